`timescale 1ns / 1ps

module scan_shift_tb;

    localparam int CHAINS = 8;
    localparam int HALF_PERIOD_NS = 20;
    localparam int MAX_BITS = 1 << 16;

    logic clocks = 1'b0;
    logic rst_n = 1'b0;
    logic trst_n = 1'b0;
    logic test_mode = 1'b1;
    logic scan_enable = 1'b1;
    logic [CHAINS-1:0] scan_in = '0;

    wire        hout_clk;
    wire        hout_valid;
    wire [15:0] hout_data;
    wire        tx_clk;
    wire [3:0]  tx_data;
    wire        tdo;
    wire [CHAINS-1:0] scan_out = {tx_data[1], tx_data[0], hout_data[5:0]};

    rocs_chip dut (
        .clk(clocks),
        .adc_clk(clocks),
        .adc_sum({9'b0, scan_in[6]}),
        .adc_ratio(10'b0),
        .hin_clk(clocks),
        .hin_valid(1'b0),
        .hin_data({7'b0, scan_enable, 1'b0, scan_in[7], scan_in[5:0]}),
        .hout_clk(hout_clk),
        .hout_valid(hout_valid),
        .hout_data(hout_data),
        .tx_clk(tx_clk),
        .tx_data(tx_data),
        .rst_n(rst_n),
        .test_mode(test_mode),
        .tck(1'b0),
        .tms(1'b1),
        .tdi(1'b0),
        .trst_n(trst_n),
        .tdo(tdo)
    );

    int length [CHAINS];
    int longest;
    int pattern_bits;
    int failures;
    logic [63:0] random_state [CHAINS];
    bit sent [CHAINS][MAX_BITS];
    bit seen [CHAINS][MAX_BITS];
    bit loaded [CHAINS][MAX_BITS];

    function automatic bit next_bit(int chain);
        logic [63:0] state = random_state[chain];
        state = state ^ (state << 13);
        state = state ^ (state >> 7);
        state = state ^ (state << 17);
        random_state[chain] = state;
        return state[0];
    endfunction

    // sample the outputs, present the next scan inputs, then one edge on every clock
    task automatic cycle(input logic [CHAINS-1:0] bits, output logic [CHAINS-1:0] observed);
        observed = scan_out;
        scan_in = bits;
        #HALF_PERIOD_NS clocks = 1'b1;
        #HALF_PERIOD_NS clocks = 1'b0;
    endtask

    // shift count cycles, recording what goes in and what comes out of each chain
    task automatic shift(input int count);
        logic [CHAINS-1:0] bits;
        logic [CHAINS-1:0] observed;
        for (int step = 0; step < count; step++) begin
            for (int chain = 0; chain < CHAINS; chain++) begin
                bits[chain] = next_bit(chain);
                sent[chain][step] = bits[chain];
            end
            cycle(bits, observed);
            for (int chain = 0; chain < CHAINS; chain++) begin
                seen[chain][step] = observed[chain];
            end
        end
    endtask

    // the bit sent in cycle step appears at the scan output after exactly length edges
    function automatic int mismatches(int chain);
        int count = 0;
        for (int step = 0; step < pattern_bits; step++) begin
            if (seen[chain][step + length[chain]] !== sent[chain][step]) begin
                count++;
            end
        end
        return count;
    endfunction

    initial begin
        logic [CHAINS-1:0] observed;
        int errors;
        int changed;

        longest = 0;
        for (int chain = 0; chain < CHAINS; chain++) begin
            if (!$value$plusargs($sformatf("length%0d=%%d", chain), length[chain])) begin
                $fatal(1, "SCAN SHIFT FAIL: no +length%0d", chain);
            end
            longest = length[chain] > longest ? length[chain] : longest;
            random_state[chain] = 64'h9E37_79B9_7F4A_7C15 ^ (64'(chain + 1) << 32);
        end
        pattern_bits = longest + 64;
        if (longest + pattern_bits + 1 > MAX_BITS) begin
            $fatal(1, "SCAN SHIFT FAIL: chains of %0d flops are longer than the bench allows", longest);
        end

        // reset, then shift mode with every reset released
        repeat (4) cycle('0, observed);
        rst_n = 1'b1;
        trst_n = 1'b1;
        repeat (4) cycle('0, observed);

        // flush a pattern longer than every chain
        shift(longest + pattern_bits + 1);
        for (int chain = 0; chain < CHAINS; chain++) begin
            errors = mismatches(chain);
            $display("chain %0d length %0d flush: %0d of %0d bits wrong", chain, length[chain], errors, pattern_bits);
            failures += errors != 0;
        end

        // load, capture with the scan enable on hin_data[8] low, then unload
        shift(longest);
        for (int chain = 0; chain < CHAINS; chain++) begin
            for (int position = 0; position < length[chain]; position++) begin
                loaded[chain][position] = sent[chain][longest - 1 - position];
            end
        end
        scan_enable = 1'b0;
        cycle('0, observed);
        scan_enable = 1'b1;
        shift(longest + pattern_bits + 1);

        // a capture that acted as one more shift edge would return the loaded bits moved by one place
        for (int chain = 0; chain < CHAINS; chain++) begin
            changed = 0;
            for (int step = 0; step < length[chain] - 1; step++) begin
                changed += seen[chain][step] !== loaded[chain][length[chain] - 2 - step];
            end
            errors = mismatches(chain);
            $display("chain %0d length %0d capture: %0d captured bits differ from a shift, unload %0d of %0d bits wrong",
                chain, length[chain], changed, errors, pattern_bits);
            failures += (errors != 0) + (changed == 0);
        end

        if (failures != 0) begin
            $fatal(1, "SCAN SHIFT FAIL: %0d checks failed", failures);
        end
        $display("SCAN SHIFT PASS");
        $finish;
    end

endmodule
