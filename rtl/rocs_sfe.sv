module rocs_sfe (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        adc_clk,
    input  logic        adc_rst_n,
    input  logic [9:0]  adc_sum,
    input  logic [9:0]  adc_ratio,
    output logic        dl_a_men,
    output logic        dl_a_wen,
    output logic [7:0]  dl_a_addr,
    output logic [31:0] dl_a_din,
    output logic        dl_b_men,
    output logic        dl_b_ren,
    output logic [7:0]  dl_b_addr,
    input  logic [31:0] dl_b_dout,
    output logic        sample_valid,
    output logic [9:0]  sample_sum,
    output logic [9:0]  sample_ratio,
    output logic [31:0] sample_time,
    output logic [15:0] overrun_count
);

    // adc capture and delay-line write

    logic [9:0]  capture_sum;
    logic [9:0]  capture_ratio;
    logic        capture_valid;
    logic [11:0] write_sequence;
    logic [7:0]  write_pointer_next;
    logic [7:0]  write_pointer_gray;

    assign write_pointer_next = write_sequence[7:0] + 8'd1;

    always_ff @(posedge adc_clk or negedge adc_rst_n) begin
        if (!adc_rst_n) begin
            capture_sum <= '0;
            capture_ratio <= '0;
            capture_valid <= 1'b0;
            write_sequence <= '0;
            write_pointer_gray <= '0;
        end else begin
            capture_sum <= adc_sum;
            capture_ratio <= adc_ratio;
            capture_valid <= 1'b1;
            if (capture_valid) begin
                write_sequence <= write_sequence + 12'd1;
                write_pointer_gray <= write_pointer_next ^ {1'b0, write_pointer_next[7:1]};
            end
        end
    end

    assign dl_a_men = capture_valid;
    assign dl_a_wen = capture_valid;
    assign dl_a_addr = write_sequence[7:0];
    assign dl_a_din = {write_sequence, capture_ratio, capture_sum};

    // write pointer crossing

    logic [7:0] write_pointer_synced;
    logic [7:0] write_pointer_binary;
    logic [7:0] write_pointer_seen;

    for (genvar position = 0; position < 8; position++) begin : gen_pointer_sync
        rocs_sync u_sync (
            .clk(clk),
            .rst_n(rst_n),
            .d(write_pointer_gray[position]),
            .q(write_pointer_synced[position])
        );
    end

    always_comb begin
        logic parity;
        parity = 1'b0;
        for (int position = 7; position >= 0; position--) begin
            parity = parity ^ write_pointer_synced[position];
            write_pointer_binary[position] = parity;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_pointer_seen <= '0;
        end else begin
            write_pointer_seen <= write_pointer_binary;
        end
    end

    // read schedule
    // a read starts at most every four cycles, even when the delay line holds a
    // backlog, because each decoder spends four cycles on every sample

    logic [1:0]  read_phase;
    logic [7:0]  read_pointer;
    logic [7:0]  fill;
    logic        overrun_jump;
    logic [11:0] received_sequence;
    logic [11:0] expected_sequence;
    logic        sequence_error;

    assign fill = write_pointer_seen - read_pointer;
    assign overrun_jump = (read_phase == 2'd0) && (fill > 8'd224);
    assign sequence_error = (read_phase == 2'd3) && (received_sequence != expected_sequence);

    logic        pointer_clk;
    logic        sample_clk;
    logic        sequence_clk;
    logic        overrun_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            read_phase <= 2'd0;
            dl_b_men <= 1'b0;
            dl_b_ren <= 1'b0;
        end else begin
            case (read_phase)
                2'd0: begin
                    if (!overrun_jump && (fill != '0)) begin
                        dl_b_men <= 1'b1;
                        dl_b_ren <= 1'b1;
                        read_phase <= 2'd1;
                    end
                end
                2'd1: begin
                    dl_b_men <= 1'b0;
                    dl_b_ren <= 1'b0;
                    read_phase <= 2'd2;
                end
                2'd2: begin
                    read_phase <= 2'd3;
                end
                default: begin
                    read_phase <= 2'd0;
                end
            endcase
        end
    end

    rocs_clock_gate u_pointer_clock_gate (
        .clk(clk),
        .enable(((read_phase == 2'd0) && (overrun_jump || (fill != '0))) || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            dl_b_addr <= '0;
        end else if (overrun_jump) begin
            read_pointer <= write_pointer_seen;
        end else begin
            dl_b_addr <= read_pointer;
            read_pointer <= read_pointer + 8'd1;
        end
    end

    // sample delivery

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_valid <= 1'b0;
        end else begin
            sample_valid <= (read_phase == 2'd2);
        end
    end

    rocs_clock_gate u_sample_clock_gate (
        .clk(clk),
        .enable((read_phase == 2'd2) || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(sample_clk)
    );

    always_ff @(posedge sample_clk or negedge rst_n) begin
        if (!rst_n) begin
            sample_sum <= '0;
            sample_ratio <= '0;
            received_sequence <= '0;
            // all ones, so that the first delivered sample is time 0
            sample_time <= '1;
        end else begin
            sample_sum <= dl_b_dout[9:0];
            sample_ratio <= dl_b_dout[19:10];
            received_sequence <= dl_b_dout[31:20];
            sample_time <= sample_time + 32'd1;
        end
    end

    // overrun accounting

    rocs_clock_gate u_sequence_clock_gate (
        .clk(clk),
        .enable((read_phase == 2'd3) || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(sequence_clk)
    );

    always_ff @(posedge sequence_clk or negedge rst_n) begin
        if (!rst_n) begin
            expected_sequence <= '0;
        end else begin
            expected_sequence <= received_sequence + 12'd1;
        end
    end

    rocs_clock_gate u_overrun_clock_gate (
        .clk(clk),
        .enable(((overrun_jump || sequence_error) && (overrun_count != 16'hFFFF)) || !rst_n),
        .test_enable(scan_enable),
        .gated_clk(overrun_clk)
    );

    always_ff @(posedge overrun_clk or negedge rst_n) begin
        if (!rst_n) begin
            overrun_count <= '0;
        end else begin
            overrun_count <= overrun_count + 16'd1;
        end
    end

endmodule
