`timescale 1ns / 1ps

module xcheck_tb;

    localparam int RESET_CYCLES = 48;
    localparam int RUN_CYCLES = 3000;
    localparam int REPORT_LIMIT = 10;

    logic        clk = 1'b0;
    logic        adc_clk = 1'b0;
    logic        hin_clk = 1'b0;
    logic        tck = 1'b0;
    logic        rst_n = 1'b1;
    logic        trst_n = 1'b1;
    logic        hin_valid = 1'b0;
    logic [15:0] hin_data = 16'h0;
    logic        tms = 1'b1;
    logic [31:0] identifier = 32'h0;
    logic        checking = 1'b0;
    wire         hout_clk;
    wire         hout_valid;
    wire  [15:0] hout_data;
    wire         tx_clk;
    wire  [3:0]  tx_data;
    wire         tdo;

    rocs_chip dut (
        .clk(clk),
        .adc_clk(adc_clk),
        .adc_sum(10'h0),
        .adc_ratio(10'h0),
        .hin_clk(hin_clk),
        .hin_valid(hin_valid),
        .hin_data(hin_data),
        .hout_clk(hout_clk),
        .hout_valid(hout_valid),
        .hout_data(hout_data),
        .tx_clk(tx_clk),
        .tx_data(tx_data),
        .rst_n(rst_n),
        .test_mode(1'b0),
        .tck(tck),
        .tms(tms),
        .tdi(1'b0),
        .trst_n(trst_n),
        .tdo(tdo)
    );

    // clocks of unrelated phase
    always #5 clk = !clk;

    initial begin
        #2.7;
        forever #5 hin_clk = !hin_clk;
    end

    initial begin
        #1.1;
        forever #25 adc_clk = !adc_clk;
    end

    always #20 tck = !tck;

    // output watch
    int unknown_cycles = 0;
    int valid_words = 0;

    // Icarus 13 gave $isunknown true on this concatenation with every bit known, so an X is found by
    // the reduction XOR instead
    always @(negedge clk) begin
        if (checking) begin
            if ((^{hout_clk, hout_valid, hout_data, tx_clk, tx_data, tdo}) === 1'bx) begin
                unknown_cycles++;
                if (unknown_cycles <= REPORT_LIMIT) begin
                    $display("%t: unknown output: hout_clk %b hout_valid %b hout_data %h tx_clk %b tx_data %b tdo %b",
                        $time, hout_clk, hout_valid, hout_data, tx_clk, tx_data, tdo);
                end
            end
            valid_words += hout_valid === 1'b1;
        end
    end

    initial begin
        $timeformat(-9, 1, " ns", 10);

        // resets fall after time zero, so that every asynchronous clear sees an edge
        #1 rst_n = 1'b0;
        trst_n = 1'b0;

        // the transmitter divider enters reset 17 cycles after rst_n falls, so the watch starts later
        repeat (RESET_CYCLES / 2) @(posedge clk);
        checking = 1'b1;
        repeat (RESET_CYCLES / 2) @(posedge clk);
        #2 rst_n = 1'b1;
        trst_n = 1'b1;
        repeat (100) @(posedge clk);

        // one READ of the ID register, which returns a two-word register report
        @(negedge hin_clk);
        hin_valid = 1'b1;
        hin_data = 16'h4000;
        @(negedge hin_clk);
        hin_valid = 1'b0;
        hin_data = 16'h0;

        // IDCODE out through tdo, from test-logic reset by idle, select and capture to shift
        @(negedge tck);
        tms = 1'b0;
        @(negedge tck);
        tms = 1'b1;
        @(negedge tck);
        tms = 1'b0;
        @(negedge tck);
        tms = 1'b0;
        for (int bit_index = 0; bit_index < 32; bit_index++) begin
            @(negedge tck);
            tms = bit_index == 31;
            @(posedge tck);
            identifier[bit_index] = tdo;
        end
        @(negedge tck);
        tms = 1'b1;
        repeat (RUN_CYCLES) @(posedge clk);

        $display("IDCODE %h, %0d cycles with an unknown output, %0d host words out", identifier, unknown_cycles, valid_words);
        if (unknown_cycles != 0 || valid_words != 4) begin
            $display("XCHECK FAIL");
        end else begin
            $display("XCHECK PASS");
        end
        $finish;
    end

endmodule
