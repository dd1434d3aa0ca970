module rocs_chip (
    input  wire        clk,
    input  wire        adc_clk,
    input  wire [9:0]  adc_sum,
    input  wire [9:0]  adc_ratio,
    input  wire        hin_clk,
    input  wire        hin_valid,
    input  wire [15:0] hin_data,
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
    input  wire        trst_n,
    output wire        tdo
);

    wire        clk_in;
    wire        adc_clk_in;
    wire [9:0]  adc_sum_in;
    wire [9:0]  adc_ratio_in;
    wire        hin_clk_in;
    wire        hin_valid_in;
    wire [15:0] hin_data_in;
    wire        hout_clk_out;
    wire        core_hout_valid;
    wire [15:0] core_hout_data;
    wire        hout_valid_out;
    wire [15:0] hout_data_out;
    wire        tx_clk_out;
    wire [3:0]  core_tx_data;
    wire [3:0]  tx_data_out;
    wire        rst_n_in;
    wire        test_mode_in;
    wire        scan_en;
    wire        tck_in;
    wire        tms_in;
    wire        tdi_in;
    wire        trst_n_in;
    wire        tdo_out;
    wire        scan_out_adc;
    wire        scan_out_hin;

    // east side, from the northeast corner
    rocs_pad_in  u_pad_clk (.pad(clk), .core(clk_in));
    rocs_pad_out u_pad_hout_clk (.core(hout_clk_out), .pad(hout_clk));
    rocs_pad_out u_pad_hout_valid (.core(hout_valid_out), .pad(hout_valid));
    rocs_pad_out u_pad_hout_data_15 (.core(hout_data_out[15]), .pad(hout_data[15]));
    rocs_pad_out u_pad_hout_data_14 (.core(hout_data_out[14]), .pad(hout_data[14]));
    rocs_pad_out u_pad_hout_data_13 (.core(hout_data_out[13]), .pad(hout_data[13]));
    rocs_pad_out u_pad_hout_data_12 (.core(hout_data_out[12]), .pad(hout_data[12]));
    rocs_pad_out u_pad_hout_data_11 (.core(hout_data_out[11]), .pad(hout_data[11]));
    rocs_pad_out u_pad_hout_data_10 (.core(hout_data_out[10]), .pad(hout_data[10]));
    rocs_pad_out u_pad_hout_data_9 (.core(hout_data_out[9]), .pad(hout_data[9]));
    rocs_pad_out u_pad_hout_data_8 (.core(hout_data_out[8]), .pad(hout_data[8]));
    rocs_pad_out u_pad_hout_data_7 (.core(hout_data_out[7]), .pad(hout_data[7]));
    rocs_pad_out u_pad_hout_data_6 (.core(hout_data_out[6]), .pad(hout_data[6]));
    rocs_pad_out u_pad_hout_data_5 (.core(hout_data_out[5]), .pad(hout_data[5]));
    rocs_pad_out u_pad_hout_data_4 (.core(hout_data_out[4]), .pad(hout_data[4]));
    rocs_pad_out u_pad_hout_data_3 (.core(hout_data_out[3]), .pad(hout_data[3]));
    rocs_pad_out u_pad_hout_data_2 (.core(hout_data_out[2]), .pad(hout_data[2]));
    rocs_pad_out u_pad_hout_data_1 (.core(hout_data_out[1]), .pad(hout_data[1]));
    rocs_pad_out u_pad_hout_data_0 (.core(hout_data_out[0]), .pad(hout_data[0]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_east ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_east ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_east ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_east ();

    // north side, from the northwest corner
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_north ();
    rocs_pad_in  u_pad_hin_valid (.pad(hin_valid), .core(hin_valid_in));
    rocs_pad_in  u_pad_hin_data_15 (.pad(hin_data[15]), .core(hin_data_in[15]));
    rocs_pad_in  u_pad_hin_data_14 (.pad(hin_data[14]), .core(hin_data_in[14]));
    rocs_pad_in  u_pad_hin_data_13 (.pad(hin_data[13]), .core(hin_data_in[13]));
    rocs_pad_in  u_pad_hin_data_12 (.pad(hin_data[12]), .core(hin_data_in[12]));
    rocs_pad_in  u_pad_hin_data_11 (.pad(hin_data[11]), .core(hin_data_in[11]));
    rocs_pad_in  u_pad_hin_data_10 (.pad(hin_data[10]), .core(hin_data_in[10]));
    rocs_pad_in  u_pad_hin_data_9 (.pad(hin_data[9]), .core(hin_data_in[9]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_north ();
    rocs_pad_in  u_pad_hin_clk (.pad(hin_clk), .core(hin_clk_in));
    (* keep *) sg13g2_IOPadVss u_pad_vss_north ();
    rocs_pad_in  u_pad_hin_data_8 (.pad(hin_data[8]), .core(hin_data_in[8]));
    rocs_pad_in  u_pad_hin_data_7 (.pad(hin_data[7]), .core(hin_data_in[7]));
    rocs_pad_in  u_pad_hin_data_6 (.pad(hin_data[6]), .core(hin_data_in[6]));
    rocs_pad_in  u_pad_hin_data_5 (.pad(hin_data[5]), .core(hin_data_in[5]));
    rocs_pad_in  u_pad_hin_data_4 (.pad(hin_data[4]), .core(hin_data_in[4]));
    rocs_pad_in  u_pad_hin_data_3 (.pad(hin_data[3]), .core(hin_data_in[3]));
    rocs_pad_in  u_pad_hin_data_2 (.pad(hin_data[2]), .core(hin_data_in[2]));
    rocs_pad_in  u_pad_hin_data_1 (.pad(hin_data[1]), .core(hin_data_in[1]));
    rocs_pad_in  u_pad_hin_data_0 (.pad(hin_data[0]), .core(hin_data_in[0]));
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_north_1 ();

    // west side, from the northwest corner
    rocs_pad_in  u_pad_adc_ratio_9 (.pad(adc_ratio[9]), .core(adc_ratio_in[9]));
    rocs_pad_in  u_pad_adc_ratio_8 (.pad(adc_ratio[8]), .core(adc_ratio_in[8]));
    rocs_pad_in  u_pad_adc_ratio_7 (.pad(adc_ratio[7]), .core(adc_ratio_in[7]));
    rocs_pad_in  u_pad_adc_ratio_6 (.pad(adc_ratio[6]), .core(adc_ratio_in[6]));
    rocs_pad_in  u_pad_adc_ratio_5 (.pad(adc_ratio[5]), .core(adc_ratio_in[5]));
    rocs_pad_in  u_pad_adc_ratio_4 (.pad(adc_ratio[4]), .core(adc_ratio_in[4]));
    rocs_pad_in  u_pad_adc_ratio_3 (.pad(adc_ratio[3]), .core(adc_ratio_in[3]));
    rocs_pad_in  u_pad_adc_ratio_2 (.pad(adc_ratio[2]), .core(adc_ratio_in[2]));
    rocs_pad_in  u_pad_adc_ratio_1 (.pad(adc_ratio[1]), .core(adc_ratio_in[1]));
    rocs_pad_in  u_pad_adc_ratio_0 (.pad(adc_ratio[0]), .core(adc_ratio_in[0]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_west ();
    rocs_pad_in  u_pad_adc_clk (.pad(adc_clk), .core(adc_clk_in));
    (* keep *) sg13g2_IOPadVss u_pad_vss_west ();
    rocs_pad_in  u_pad_adc_sum_9 (.pad(adc_sum[9]), .core(adc_sum_in[9]));
    rocs_pad_in  u_pad_adc_sum_8 (.pad(adc_sum[8]), .core(adc_sum_in[8]));
    rocs_pad_in  u_pad_adc_sum_7 (.pad(adc_sum[7]), .core(adc_sum_in[7]));
    rocs_pad_in  u_pad_adc_sum_6 (.pad(adc_sum[6]), .core(adc_sum_in[6]));
    rocs_pad_in  u_pad_adc_sum_5 (.pad(adc_sum[5]), .core(adc_sum_in[5]));
    rocs_pad_in  u_pad_adc_sum_4 (.pad(adc_sum[4]), .core(adc_sum_in[4]));
    rocs_pad_in  u_pad_adc_sum_3 (.pad(adc_sum[3]), .core(adc_sum_in[3]));
    rocs_pad_in  u_pad_adc_sum_2 (.pad(adc_sum[2]), .core(adc_sum_in[2]));
    rocs_pad_in  u_pad_adc_sum_1 (.pad(adc_sum[1]), .core(adc_sum_in[1]));
    rocs_pad_in  u_pad_adc_sum_0 (.pad(adc_sum[0]), .core(adc_sum_in[0]));

    // south side, from the southwest corner
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_0 ();
    rocs_pad_out u_pad_tx_clk (.core(tx_clk_out), .pad(tx_clk));
    rocs_pad_out u_pad_tx_data_3 (.core(tx_data_out[3]), .pad(tx_data[3]));
    rocs_pad_out u_pad_tx_data_2 (.core(tx_data_out[2]), .pad(tx_data[2]));
    rocs_pad_out u_pad_tx_data_1 (.core(tx_data_out[1]), .pad(tx_data[1]));
    rocs_pad_out u_pad_tx_data_0 (.core(tx_data_out[0]), .pad(tx_data[0]));
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_0 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_0 ();
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_1 ();
    rocs_pad_in  u_pad_rst_n (.pad(rst_n), .core(rst_n_in));
    rocs_pad_in  u_pad_test_mode (.pad(test_mode), .core(test_mode_in));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_2 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_1 ();
    (* keep *) sg13g2_IOPadVdd u_pad_vdd_south_1 ();
    (* keep *) sg13g2_IOPadVss u_pad_vss_south_1 ();
    rocs_pad_in  u_pad_tck (.pad(tck), .core(tck_in));
    rocs_pad_in  u_pad_tms (.pad(tms), .core(tms_in));
    rocs_pad_in  u_pad_tdi (.pad(tdi), .core(tdi_in));
    rocs_pad_out u_pad_tdo (.core(tdo_out), .pad(tdo));
    rocs_pad_in  u_pad_trst_n (.pad(trst_n), .core(trst_n_in));
    (* keep *) sg13g2_IOPadIOVdd u_pad_iovdd_south_3 ();
    (* keep *) sg13g2_IOPadIOVss u_pad_iovss_south_2 ();

    // forwarded host output clock
    rocs_clock_output u_hout_clock_output (
        .clk_in(clk_in),
        .clk_out(hout_clk_out)
    );

    // host output delay
    rocs_output_delay u_hout_delay_valid (.data_in(core_hout_valid), .data_out(hout_valid_out));
    rocs_output_delay u_hout_delay_data_15 (.data_in(core_hout_data[15]), .data_out(hout_data_out[15]));
    rocs_output_delay u_hout_delay_data_14 (.data_in(core_hout_data[14]), .data_out(hout_data_out[14]));
    rocs_output_delay u_hout_delay_data_13 (.data_in(core_hout_data[13]), .data_out(hout_data_out[13]));
    rocs_output_delay u_hout_delay_data_12 (.data_in(core_hout_data[12]), .data_out(hout_data_out[12]));
    rocs_output_delay u_hout_delay_data_11 (.data_in(core_hout_data[11]), .data_out(hout_data_out[11]));
    rocs_output_delay u_hout_delay_data_10 (.data_in(core_hout_data[10]), .data_out(hout_data_out[10]));
    rocs_output_delay u_hout_delay_data_9 (.data_in(core_hout_data[9]), .data_out(hout_data_out[9]));
    rocs_output_delay u_hout_delay_data_8 (.data_in(core_hout_data[8]), .data_out(hout_data_out[8]));
    rocs_output_delay u_hout_delay_data_7 (.data_in(core_hout_data[7]), .data_out(hout_data_out[7]));
    rocs_output_delay u_hout_delay_data_6 (.data_in(core_hout_data[6]), .data_out(hout_data_out[6]));
    rocs_output_delay u_hout_delay_data_5 (.data_in(core_hout_data[5]), .data_out(hout_data_out[5]));
    rocs_output_delay u_hout_delay_data_4 (.data_in(core_hout_data[4]), .data_out(hout_data_out[4]));
    rocs_output_delay u_hout_delay_data_3 (.data_in(core_hout_data[3]), .data_out(hout_data_out[3]));
    rocs_output_delay u_hout_delay_data_2 (.data_in(core_hout_data[2]), .data_out(hout_data_out[2]));
    rocs_output_delay u_hout_delay_data_1 (.data_in(core_hout_data[1]), .data_out(hout_data_out[1]));
    rocs_output_delay u_hout_delay_data_0 (.data_in(core_hout_data[0]), .data_out(hout_data_out[0]));

    // scan enable from hin_data[8] in test mode
    rocs_scan_enable u_scan_enable (
        .test_mode(test_mode_in),
        .scan_data(hin_data_in[8]),
        .scan_en(scan_en)
    );

    // scan out of the adc_clk and hin_clk chains
    rocs_test_mux u_scan_out_adc_mux (
        .test_mode(test_mode_in),
        .functional_in(core_tx_data[0]),
        .test_in(scan_out_adc),
        .data_out(tx_data_out[0])
    );

    rocs_test_mux u_scan_out_hin_mux (
        .test_mode(test_mode_in),
        .functional_in(core_tx_data[1]),
        .test_in(scan_out_hin),
        .data_out(tx_data_out[1])
    );

    assign tx_data_out[3:2] = core_tx_data[3:2];

    rocs_core u_core (
        .clk(clk_in),
        .adc_clk(adc_clk_in),
        .hin_clk(hin_clk_in),
        .tck(tck_in),
        .rst_n(rst_n_in),
        .trst_n(trst_n_in),
        .tms(tms_in),
        .tdi(tdi_in),
        .test_mode(test_mode_in),
        .scan_enable(scan_en),
        .adc_sum(adc_sum_in),
        .adc_ratio(adc_ratio_in),
        .hin_valid(hin_valid_in),
        .hin_data(hin_data_in),
        .hout_valid(core_hout_valid),
        .hout_data(core_hout_data),
        .tx_clk(tx_clk_out),
        .tx_data(core_tx_data),
        .tdo(tdo_out),
        .scan_out_adc(scan_out_adc),
        .scan_out_hin(scan_out_hin)
    );

endmodule
