module rocs_chip (
    input  wire        clk,
    input  wire        adc_clk,
    input  wire [9:0]  adc_sum,
    input  wire [9:0]  adc_ratio,
    input  wire        hin_clk,
    input  wire        hin_valid,
    input  wire [15:0] hin_data,
    input  wire        hin_parity,
    output wire        hout_clk,
    output wire        hout_valid,
    output wire [15:0] hout_data,
    output wire        tx_clk,
    output wire [3:0]  tx_data,
    input  wire        rst_n,
    input  wire        test_mode,
    input  wire        tck,
    input  wire        tms,
    input  wire        tdi,
    input  wire        trst_n
);
endmodule
