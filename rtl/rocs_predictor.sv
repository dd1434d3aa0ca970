module rocs_predictor (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,

    output logic         tf_men,
    output logic         tf_wen,
    output logic         tf_ren,
    output logic [9:0]   tf_addr,
    output logic [127:0] tf_din,
    // the host data field and the spare record bits are not used here
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic [127:0] tf_dout,
    /* verilator lint_on UNUSEDSIGNAL */

    input  logic         screen_start,
    input  logic [15:0]  beam_azimuth,
    input  logic [15:0]  beam_half_width,
    input  logic [15:0]  dwell_time,
    output logic         screen_busy,
    output logic         screen_done,

    output logic         cand_valid,
    output logic [9:0]   cand_index,
    output logic         cand_long,
    output logic         cand_uf5,
    output logic [16:0]  cand_start,
    output logic [16:0]  cand_end,
    input  logic         cand_credit,
    output logic         cand_range_drop,

    input  logic         host_write_valid,
    input  logic [9:0]   host_write_index,
    input  logic [127:0] host_write_data,
    output logic         host_write_ready,

    input  logic         seq_read_valid,
    input  logic [9:0]   seq_read_index,
    output logic         seq_read_ready,
    output logic [23:0]  seq_read_address,

    input  logic [15:0]  period_samples,
    input  logic [15:0]  reply_delay,
    input  logic [7:0]   window_margin
);

    localparam logic [17:0] SHORT_REPLY_SAMPLES = 18'd1280;
    localparam logic [17:0] LONG_REPLY_SAMPLES = 18'd2400;

    logic         screen_clk;

    logic [4:0]   screen_cycle;
    logic [10:0]  read_count;
    logic [9:0]   result_index;
    logic         reserved_cycle;
    logic         port_open;
    logic         screen_issue;
    logic         sequencer_grant;
    logic         host_grant;

    logic         fetch_screen;
    logic         fetch_sequencer;
    logic         record_valid;
    logic         elapsed_valid;
    logic         product_valid;
    logic         predicted_valid;
    logic         last_result;

    logic         record_target;
    logic         record_long;
    logic         record_uf5;
    logic [15:0]  record_range;
    logic [15:0]  record_azimuth;
    logic [15:0]  record_range_rate;
    logic [15:0]  record_azimuth_rate;
    logic [15:0]  record_time;

    logic         elapsed_target;
    logic         elapsed_long;
    logic         elapsed_uf5;
    logic [15:0]  elapsed_range;
    logic [15:0]  elapsed_range_rate;
    logic [15:0]  elapsed_azimuth_rate;
    logic [15:0]  elapsed;
    logic [15:0]  azimuth_offset;

    // only the whole samples and the low azimuth bits of the products are kept
    /* verilator lint_off UNUSEDSIGNAL */
    logic [30:0]  range_product;
    logic [23:0]  azimuth_product;
    /* verilator lint_on UNUSEDSIGNAL */
    logic         product_target;
    logic         product_long;
    logic         product_uf5;
    logic [15:0]  product_range;
    logic [15:0]  product_offset;
    logic         range_negative;
    logic [23:0]  range_step;
    logic [15:0]  azimuth_step;

    logic [25:0]  range_sum;
    logic         predicted_target;
    logic         predicted_long;
    logic         predicted_uf5;
    logic [15:0]  predicted_range;
    logic         range_overflow;
    logic [15:0]  beam_offset;

    logic [16:0]  offset_magnitude;
    logic         inside_beam;
    logic [17:0]  reply_span;
    logic [16:0]  window_start;
    logic [17:0]  window_end;
    logic         beyond_period;

    logic         count_clk;
    logic         address_clk;

    rocs_clock_gate u_screen_clock_gate (
        .clk         (clk),
        .enable      (screen_busy | ~rst_n),
        .test_enable (scan_enable),
        .gated_clk   (screen_clk)
    );

    // port schedule
    assign reserved_cycle = (screen_cycle == 5'd31);
    assign port_open = ~screen_busy | reserved_cycle;
    assign screen_issue = screen_busy & ~reserved_cycle & cand_credit & ~read_count[10];

    // a requester keeps its valid up until it sees ready, so a request being served is not granted again
    assign sequencer_grant = port_open & seq_read_valid & ~fetch_sequencer & ~seq_read_ready;
    assign host_grant = port_open & host_write_valid & ~host_write_ready & ~sequencer_grant;

    assign tf_men = screen_issue | sequencer_grant | host_grant;
    assign tf_ren = screen_issue | sequencer_grant;
    assign tf_wen = host_grant;
    assign tf_addr = host_grant ? host_write_index : (sequencer_grant ? seq_read_index : read_count[9:0]);
    assign tf_din = host_write_data;

    // screen sequence
    assign last_result = predicted_valid & (result_index == 10'd1023);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            screen_busy <= 1'b0;
            screen_done <= 1'b0;
        end else begin
            screen_done <= last_result;

            if (screen_start & ~screen_busy) begin
                screen_busy <= 1'b1;
            end else if (last_result) begin
                screen_busy <= 1'b0;
            end
        end
    end

    // screen counts
    rocs_clock_gate u_count_clock_gate (
        .clk         (clk),
        .enable      (screen_start | screen_busy | predicted_valid | ~rst_n),
        .test_enable (scan_enable),
        .gated_clk   (count_clk)
    );

    always_ff @(posedge count_clk or negedge rst_n) begin
        if (!rst_n) begin
            screen_cycle <= 5'd0;
            read_count <= 11'd0;
            result_index <= 10'd0;
        end else if (screen_start & ~screen_busy) begin
            screen_cycle <= 5'd0;
            read_count <= 11'd0;
            result_index <= 10'd0;
        end else begin
            screen_cycle <= screen_cycle + {4'd0, screen_busy};
            read_count <= read_count + {10'd0, screen_issue};
            result_index <= result_index + {9'd0, predicted_valid};
        end
    end

    // stage tags and port replies
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_screen <= 1'b0;
            fetch_sequencer <= 1'b0;
            record_valid <= 1'b0;
            elapsed_valid <= 1'b0;
            product_valid <= 1'b0;
            predicted_valid <= 1'b0;
            seq_read_ready <= 1'b0;
            host_write_ready <= 1'b0;
        end else begin
            fetch_screen <= screen_issue;
            fetch_sequencer <= sequencer_grant;
            record_valid <= fetch_screen;
            elapsed_valid <= record_valid;
            product_valid <= elapsed_valid;
            predicted_valid <= product_valid;
            seq_read_ready <= fetch_sequencer;
            host_write_ready <= host_grant;
        end
    end

    // taken only for a sequencer read, the one cycle that the sequencer looks at it
    rocs_clock_gate u_address_clock_gate (
        .clk         (clk),
        .enable      (fetch_sequencer | ~rst_n),
        .test_enable (scan_enable),
        .gated_clk   (address_clk)
    );

    always_ff @(posedge address_clk or negedge rst_n) begin
        if (!rst_n) begin
            seq_read_address <= 24'd0;
        end else begin
            seq_read_address <= tf_dout[23:0];
        end
    end

    // target record
    always_ff @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_target <= 1'b0;
            record_long <= 1'b0;
            record_uf5 <= 1'b0;
            record_range <= 16'd0;
            record_azimuth <= 16'd0;
            record_range_rate <= 16'd0;
            record_azimuth_rate <= 16'd0;
            record_time <= 16'd0;
        end else begin
            record_target <= tf_dout[24];
            record_long <= tf_dout[25];
            record_uf5 <= tf_dout[26];
            record_range <= tf_dout[47:32];
            record_azimuth <= tf_dout[63:48];
            record_range_rate <= tf_dout[79:64];
            record_azimuth_rate <= tf_dout[95:80];
            record_time <= tf_dout[111:96];
        end
    end

    // elapsed time
    always_ff @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            elapsed_target <= 1'b0;
            elapsed_long <= 1'b0;
            elapsed_uf5 <= 1'b0;
            elapsed_range <= 16'd0;
            elapsed_range_rate <= 16'd0;
            elapsed_azimuth_rate <= 16'd0;
            elapsed <= 16'd0;
            azimuth_offset <= 16'd0;
        end else begin
            elapsed_target <= record_target;
            elapsed_long <= record_long;
            elapsed_uf5 <= record_uf5;
            elapsed_range <= record_range;
            elapsed_range_rate <= record_range_rate;
            elapsed_azimuth_rate <= record_azimuth_rate;
            elapsed <= dwell_time - record_time;
            azimuth_offset <= record_azimuth - beam_azimuth;
        end
    end

    // rate products
    // a signed rate times an elapsed time fits in 32 bits, so the product's bit 31 is its sign.
    // The sign is formed from the operands, which keeps it out of the multiplier array
    assign range_product = 31'($signed(elapsed_range_rate) * $signed({1'b0, elapsed}));
    assign range_negative = elapsed_range_rate[15] & (elapsed != 16'd0);
    assign azimuth_product = 24'($signed(elapsed_azimuth_rate) * $signed({1'b0, elapsed}));

    always_ff @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            product_target <= 1'b0;
            product_long <= 1'b0;
            product_uf5 <= 1'b0;
            product_range <= 16'd0;
            product_offset <= 16'd0;
            range_step <= 24'd0;
            azimuth_step <= 16'd0;
        end else begin
            product_target <= elapsed_target;
            product_long <= elapsed_long;
            product_uf5 <= elapsed_uf5;
            product_range <= elapsed_range;
            product_offset <= azimuth_offset;
            range_step <= {range_negative, range_product[30:8]};
            azimuth_step <= azimuth_product[23:8];
        end
    end

    // predicted range and azimuth
    assign range_sum = {10'd0, product_range} + {{2{range_step[23]}}, range_step};

    always_ff @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            predicted_target <= 1'b0;
            predicted_long <= 1'b0;
            predicted_uf5 <= 1'b0;
            predicted_range <= 16'd0;
            range_overflow <= 1'b0;
            beam_offset <= 16'd0;
        end else begin
            predicted_target <= product_target;
            predicted_long <= product_long;
            predicted_uf5 <= product_uf5;
            predicted_range <= range_sum[25] ? 16'd0 : range_sum[15:0];
            range_overflow <= ~range_sum[25] & (range_sum[24:16] != 9'd0);
            beam_offset <= product_offset + azimuth_step;
        end
    end

    // in-beam test and reply window
    assign offset_magnitude = beam_offset[15] ? (17'h10000 - {1'b0, beam_offset}) : {1'b0, beam_offset};
    assign inside_beam = predicted_target & (offset_magnitude <= {1'b0, beam_half_width});

    assign reply_span = predicted_long ? LONG_REPLY_SAMPLES : SHORT_REPLY_SAMPLES;

    // the start goes out as 17-bit two's complement, because MARGIN can exceed the range plus REPLY_DELAY.
    // every window that ends inside the period starts between -255 and 64255, which 17 bits hold
    assign window_start = {1'b0, predicted_range} + {1'b0, reply_delay} - {9'd0, window_margin};
    assign window_end = {2'b00, predicted_range} + {2'b00, reply_delay} + {10'd0, window_margin} + reply_span;
    // a range clamped at 65535 always ends beyond the period, so overflow only forces the drop
    assign beyond_period = range_overflow | (window_end > {2'b00, period_samples});

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_valid <= 1'b0;
            cand_range_drop <= 1'b0;
        end else begin
            cand_valid <= predicted_valid & inside_beam & ~beyond_period;
            cand_range_drop <= predicted_valid & inside_beam & beyond_period;
        end
    end

    always_ff @(posedge screen_clk or negedge rst_n) begin
        if (!rst_n) begin
            cand_index <= 10'd0;
            cand_long <= 1'b0;
            cand_uf5 <= 1'b0;
            cand_start <= 17'd0;
            cand_end <= 17'd0;
        end else begin
            cand_index <= result_index;
            cand_long <= predicted_long;
            cand_uf5 <= predicted_uf5;
            cand_start <= window_start;
            cand_end <= window_end[16:0];
        end
    end

endmodule
