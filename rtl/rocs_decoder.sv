module rocs_decoder (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    // verilator lint_off UNUSEDSIGNAL
    input  logic [2:0]  decoder_index,
    // verilator lint_on UNUSEDSIGNAL
    input  logic        sample_valid,
    input  logic [9:0]  sample_sum,
    input  logic [9:0]  sample_ratio,
    input  logic [31:0] sample_time,
    input  logic        enable,
    input  logic [9:0]  threshold,
    input  logic        claim_in,
    output logic        claim_out,
    output logic        free_out,
    output logic        preamble_seen,
    output logic        rb_men,
    output logic        rb_wen,
    output logic        rb_ren,
    output logic [7:0]  rb_addr,
    output logic [31:0] rb_din,
    output logic        done_valid,
    input  logic        done_ready,
    output logic        done_half,
    output logic        done_long,
    output logic [31:0] done_time,
    output logic [23:0] done_address,
    output logic [9:0]  done_angle,
    output logic [13:0] done_reference,
    input  logic        half_release
);

    localparam logic [1:0] STATE_IDLE = 2'd0;
    localparam logic [1:0] STATE_SKIP = 2'd1;
    localparam logic [1:0] STATE_DATA = 2'd2;
    localparam logic [1:0] STATE_TAIL = 2'd3;

    // pulse history and window counts

    logic         pulse;
    logic [100:0] pulse_history;
    logic [99:0]  sum_history;
    logic [3:0]   first_pulse_count;
    logic [3:0]   second_pulse_count;
    logic [3:0]   third_pulse_count;
    logic [3:0]   fourth_pulse_count;
    logic [5:0]   quiet_count;
    logic [1:0]   quiet_entering;
    logic [1:0]   quiet_leaving;
    logic [13:0]  reference_sum;
    logic         detect_pending;
    logic         preamble_rule;

    assign pulse = (sample_sum >= threshold);

    assign quiet_entering = 2'(pulse_history[9]) + 2'(pulse_history[29]) + 2'(pulse_history[79]);
    assign quiet_leaving = 2'(pulse_history[19]) + 2'(pulse_history[69]) + 2'(pulse_history[89]);

    logic detector_clk;

    rocs_clock_gate u_detector_clock_gate (
        .clk(clk),
        .enable(sample_valid || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(detector_clk)
    );

    always_ff @(posedge detector_clk or negedge rst_n) begin
        if (!rst_n) begin
            pulse_history <= '0;
            sum_history <= '0;
            first_pulse_count <= '0;
            second_pulse_count <= '0;
            third_pulse_count <= '0;
            fourth_pulse_count <= '0;
            quiet_count <= '0;
            reference_sum <= '0;
        end else begin
            pulse_history <= {pulse_history[99:0], pulse};
            sum_history <= {sum_history[89:0], sample_sum};
            first_pulse_count <= first_pulse_count + 4'(pulse_history[89]) - 4'(pulse_history[99]);
            second_pulse_count <= second_pulse_count + 4'(pulse_history[69]) - 4'(pulse_history[79]);
            third_pulse_count <= third_pulse_count + 4'(pulse_history[19]) - 4'(pulse_history[29]);
            fourth_pulse_count <= fourth_pulse_count + 4'(pulse) - 4'(pulse_history[9]);
            quiet_count <= quiet_count + 6'(quiet_entering) - 6'(quiet_leaving);
            reference_sum <= reference_sum + 14'(sample_sum) - 14'(sum_history[99:90]);
        end
    end

    // preamble rule on the newest sample

    assign preamble_rule = pulse_history[99]
                        && !pulse_history[100]
                        && (first_pulse_count >= 4'd8)
                        && (second_pulse_count >= 4'd8)
                        && (third_pulse_count >= 4'd8)
                        && (fourth_pulse_count >= 4'd8)
                        && (quiet_count <= 6'd6);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            detect_pending <= 1'b0;
            preamble_seen <= 1'b0;
        end else begin
            detect_pending <= sample_valid;
            preamble_seen <= detect_pending && preamble_rule;
        end
    end

    // claim chain

    logic [1:0] state;
    logic       half;
    logic [1:0] half_pending;
    logic       claim;
    logic       claim_taken;
    logic       finishing;
    logic       unit_active;
    logic       gated_clk;

    assign free_out = enable && (state == STATE_IDLE) && !half_pending[half];
    assign claim = preamble_seen && free_out && !claim_in;
    assign claim_out = claim_in || claim;

    // the claim is registered, so the chain through all decoders ends at a flop. the reply
    // then starts three cycles after the sample, before the next sample arrives
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            claim_taken <= 1'b0;
        end else begin
            claim_taken <= claim;
        end
    end

    // unit clock
    // the unit is active while a reply is held or a claim is taken. every group gate below folds
    // this into its own enable, and only the pipeline flags and the divider state stay here.
    // every gate is open in reset, because a reset held low from power-up has no falling edge
    // to clear the flops behind a closed gate
    assign unit_active = (state != STATE_IDLE) || claim_taken;

    rocs_clock_gate u_clock_gate (
        .clk(clk),
        .enable(unit_active || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(gated_clk)
    );

    // reply sequencing

    logic [5:0]  sample_count;
    logic [4:0]  slot;
    logic [6:0]  bit_index;
    logic [6:0]  last_bit;
    logic        long_reply;
    logic [31:0] arrival_time;
    logic [13:0] reference;
    logic        sequence_clk;
    logic        arrival_clk;

    assign last_bit = long_reply ? 7'd111 : 7'd55;
    assign finishing = sample_valid && (state == STATE_TAIL) && (sample_count == '0);

    logic divider_done;
    logic record_write;

    rocs_clock_gate u_sequence_clock_gate (
        .clk(clk),
        .enable(claim_taken || (sample_valid && (state != STATE_IDLE)) || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= STATE_IDLE;
            sample_count <= '0;
            slot <= '0;
            half <= 1'b0;
        end else if (claim_taken) begin
            state <= STATE_SKIP;
            sample_count <= 6'd59;
        end else begin
            case (state)
                STATE_SKIP: begin
                    if (sample_count == '0) begin
                        state <= STATE_DATA;
                        slot <= '0;
                    end else begin
                        sample_count <= sample_count - 6'd1;
                    end
                end
                STATE_DATA: begin
                    if (slot == 5'd19) begin
                        slot <= '0;
                        if (bit_index == last_bit) begin
                            state <= STATE_TAIL;
                            sample_count <= 6'd8;
                        end
                    end else begin
                        slot <= slot + 5'd1;
                    end
                end
                STATE_TAIL: begin
                    if (sample_count == '0) begin
                        state <= STATE_IDLE;
                        half <= !half;
                    end else begin
                        sample_count <= sample_count - 6'd1;
                    end
                end
                default: begin
                end
            endcase
        end
    end

    rocs_clock_gate u_arrival_clock_gate (
        .clk(clk),
        .enable(claim_taken || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(arrival_clk)
    );

    // the front end holds sample_time until its next sample, at least four cycles on, so it
    // still belongs to the newest sample here
    always_ff @(posedge arrival_clk or negedge rst_n) begin
        if (!rst_n) begin
            arrival_time <= '0;
            reference <= '0;
        end else begin
            arrival_time <= sample_time - 32'd99;
            reference <= reference_sum;
        end
    end

    // half sums and product sums

    logic                data_sample;
    logic [9:0]          held_ratio;
    logic                multiply_valid;
    logic signed [19:0]  product;
    logic                product_valid;
    logic                product_second;
    logic                product_last;
    logic                evaluate_valid;
    logic                settle_valid;
    logic [13:0]         first_amplitude;
    logic [13:0]         second_amplitude;
    logic signed [23:0]  first_product_sum;
    logic signed [23:0]  second_product_sum;
    logic                first_larger;
    logic                sample_clk;
    logic                product_clk;
    logic                amplitude_clk;
    logic                product_sum_clk;

    assign data_sample = sample_valid && (state == STATE_DATA);
    assign first_larger = (first_amplitude > second_amplitude);

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            multiply_valid <= 1'b0;
            product_valid <= 1'b0;
            evaluate_valid <= 1'b0;
            settle_valid <= 1'b0;
        end else begin
            multiply_valid <= data_sample;
            product_valid <= multiply_valid;
            evaluate_valid <= product_valid && product_last;
            settle_valid <= evaluate_valid;
        end
    end

    rocs_clock_gate u_sample_clock_gate (
        .clk(clk),
        .enable(data_sample || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(sample_clk)
    );

    // the ratio is held here and multiplied one cycle after the sample, so the product does not
    // share a cycle with the wire from the front end. sum_history holds the matching sum
    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            held_ratio <= '0;
            product_second <= 1'b0;
            product_last <= 1'b0;
        end else begin
            held_ratio <= sample_ratio;
            product_second <= (slot >= 5'd10);
            product_last <= (slot == 5'd19);
        end
    end

    rocs_clock_gate u_product_clock_gate (
        .clk(clk),
        .enable(multiply_valid || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(product_clk)
    );

    always_ff @(posedge product_clk or negedge rst_n) begin
        if (!rst_n) begin
            product <= '0;
        end else begin
            product <= $signed({1'b0, sum_history[9:0]}) * $signed(held_ratio);
        end
    end

    rocs_clock_gate u_amplitude_clock_gate (
        .clk(clk),
        .enable(evaluate_valid || data_sample || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(amplitude_clk)
    );

    always_ff @(posedge amplitude_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_amplitude <= '0;
            second_amplitude <= '0;
        end else if (evaluate_valid) begin
            first_amplitude <= '0;
            second_amplitude <= '0;
        end else if (slot < 5'd10) begin
            first_amplitude <= first_amplitude + 14'(sample_sum);
        end else begin
            second_amplitude <= second_amplitude + 14'(sample_sum);
        end
    end

    rocs_clock_gate u_product_sum_clock_gate (
        .clk(clk),
        .enable(evaluate_valid || product_valid || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(product_sum_clk)
    );

    always_ff @(posedge product_sum_clk or negedge rst_n) begin
        if (!rst_n) begin
            first_product_sum <= '0;
            second_product_sum <= '0;
        end else if (evaluate_valid) begin
            first_product_sum <= '0;
            second_product_sum <= '0;
        end else if (product_second) begin
            second_product_sum <= second_product_sum + 24'(product);
        end else begin
            first_product_sum <= first_product_sum + 24'(product);
        end
    end

    // bit decision

    logic                bit_value;
    logic                confidence;
    logic [13:0]         chosen_amplitude;
    logic signed [23:0]  chosen_product_sum;
    logic [13:0]         amplitude_difference;
    logic                decision_clk;

    rocs_clock_gate u_decision_clock_gate (
        .clk(clk),
        .enable(evaluate_valid || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(decision_clk)
    );

    always_ff @(posedge decision_clk or negedge rst_n) begin
        if (!rst_n) begin
            bit_value <= 1'b0;
            chosen_amplitude <= '0;
            chosen_product_sum <= '0;
            amplitude_difference <= '0;
        end else begin
            bit_value <= first_larger;
            if (first_larger) begin
                chosen_amplitude <= first_amplitude;
                chosen_product_sum <= first_product_sum;
                amplitude_difference <= first_amplitude - second_amplitude;
            end else begin
                chosen_amplitude <= second_amplitude;
                chosen_product_sum <= second_product_sum;
                amplitude_difference <= second_amplitude - first_amplitude;
            end
        end
    end

    // reply totals and address check

    logic [20:0]         total_amplitude;
    logic signed [30:0]  total_product_sum;
    logic [23:0]         crc;
    logic                address_field;
    logic                total_clk;

    assign address_field = long_reply ? (bit_index >= 7'd88) : (bit_index >= 7'd32);

    rocs_clock_gate u_total_clock_gate (
        .clk(clk),
        .enable(claim_taken || settle_valid || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(total_clk)
    );

    always_ff @(posedge total_clk or negedge rst_n) begin
        if (!rst_n) begin
            confidence <= 1'b0;
            long_reply <= 1'b0;
            total_amplitude <= '0;
            total_product_sum <= '0;
            crc <= '0;
        end else if (claim_taken) begin
            long_reply <= 1'b0;
            total_amplitude <= '0;
            total_product_sum <= '0;
            crc <= '0;
        end else begin
            confidence <= ({amplitude_difference, 1'b0} >= {1'b0, reference});
            if (bit_index == '0) begin
                long_reply <= bit_value;
            end
            total_amplitude <= total_amplitude + 21'(chosen_amplitude);
            total_product_sum <= total_product_sum + 31'(chosen_product_sum);
            if (address_field) begin
                crc <= {crc[22:0], crc[23] ^ bit_value};
            end else begin
                crc <= {crc[22:0], 1'b0} ^ ({24{crc[23] ^ bit_value}} & 24'hFFF409);
            end
        end
    end

    // bit and reply angles

    logic               reply_divide;
    logic               divide_start;
    logic signed [30:0] divide_numerator;
    logic [20:0]        divide_denominator;
    logic [9:0]         divide_quotient;

    assign record_write = divider_done && !reply_divide;
    assign divide_start = settle_valid || (record_write && (bit_index == last_bit));

    always_comb begin
        if (settle_valid) begin
            divide_numerator = 31'(chosen_product_sum);
            divide_denominator = 21'(chosen_amplitude);
        end else begin
            divide_numerator = total_product_sum;
            divide_denominator = total_amplitude;
        end
    end

    rocs_decoder_divider u_divider (
        .clk(clk),
        .unit_clk(gated_clk),
        .rst_n(rst_n),
        .scan_enable(scan_enable),
        .start(divide_start),
        .numerator(divide_numerator),
        .denominator(divide_denominator),
        .done(divider_done),
        .quotient(divide_quotient)
    );

    // per-bit records

    logic index_clk;
    logic record_clk;

    always_ff @(posedge gated_clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_men <= 1'b0;
            rb_wen <= 1'b0;
        end else if (!claim_taken) begin
            rb_men <= record_write;
            rb_wen <= record_write;
        end
    end

    rocs_clock_gate u_index_clock_gate (
        .clk(clk),
        .enable(claim_taken || record_write || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(index_clk)
    );

    always_ff @(posedge index_clk or negedge rst_n) begin
        if (!rst_n) begin
            reply_divide <= 1'b0;
            bit_index <= '0;
        end else if (claim_taken) begin
            reply_divide <= 1'b0;
            bit_index <= '0;
        end else begin
            bit_index <= bit_index + 7'd1;
            if (bit_index == last_bit) begin
                reply_divide <= 1'b1;
            end
        end
    end

    // a claim is taken only in the idle state, where no record is written
    rocs_clock_gate u_record_clock_gate (
        .clk(clk),
        .enable(record_write || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(record_clk)
    );

    always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
            rb_addr <= '0;
            rb_din <= '0;
        end else begin
            rb_addr <= {half, bit_index};
            rb_din <= {divide_quotient, chosen_amplitude, 6'b000000, confidence, bit_value};
        end
    end

    assign rb_ren = 1'b0;

    // summary registers

    logic summary_clk;

    rocs_clock_gate u_summary_clock_gate (
        .clk(clk),
        .enable(finishing || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(summary_clk)
    );

    always_ff @(posedge summary_clk or negedge rst_n) begin
        if (!rst_n) begin
            done_half <= 1'b0;
            done_long <= 1'b0;
            done_time <= '0;
            done_address <= '0;
            done_angle <= '0;
            done_reference <= '0;
        end else begin
            done_half <= half;
            done_long <= long_reply;
            done_time <= arrival_time;
            done_address <= crc;
            done_angle <= divide_quotient;
            done_reference <= reference;
        end
    end

    // handshake and half ownership

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            done_valid <= 1'b0;
            half_pending <= '0;
        end else begin
            if (finishing) begin
                done_valid <= 1'b1;
            end else if (done_ready) begin
                done_valid <= 1'b0;
            end
            if (finishing) begin
                half_pending[half] <= 1'b1;
            end
            if (half_release) begin
                half_pending[done_half] <= 1'b0;
            end
        end
    end

endmodule
