module rocs_tx_clock_tb;

  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam real PERIOD = 10.0;
  localparam int RESET_CYCLES = 40;
  localparam int RUN_CYCLES = 30;

  // no pulse starts after the 15th clk edge of a reset, and one started there ends two edges later
  localparam int LAST_RISE_CYCLES = 15;
  localparam int STOPPED_CYCLES = 17;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        hin_clk = 1'b0;
  wire         hout_clk;
  wire         hout_valid;
  wire  [15:0] hout_data;
  wire         tx_clk;
  wire  [3:0]  tx_data;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  wire         tms;
  wire         tdi;
  wire         tdo;

  int          errors = 0;

  rocs_chip dut (
    .clk        (clk),
    .adc_clk    (adc_clk),
    .adc_sum    (10'h0),
    .adc_ratio  (10'h0),
    .hin_clk    (hin_clk),
    .hin_valid  (1'b0),
    .hin_data   (16'h0),
    .hout_clk   (hout_clk),
    .hout_valid (hout_valid),
    .hout_data  (hout_data),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .tck        (tck),
    .tms        (tms),
    .tdi        (tdi),
    .trst_n     (trst_n),
    .tdo        (tdo)
  );

  rocs_tb_jtag u_jtag (
    .tck (tck),
    .tdo (tdo),
    .tms (tms),
    .tdi (tdi)
  );

  // clocks
  always #(PERIOD / 2.0) clk = ~clk;
  always #(PERIOD * 2.5) adc_clk = ~adc_clk;

  initial begin
    #3.0;
    forever #(PERIOD / 2.0) hin_clk = ~hin_clk;
  end

  // tck edges fall between clk edges
  initial begin
    #2.5;
    forever #20.0 tck = ~tck;
  end

  task automatic error(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  // pulse widths at the port
  logic    watching = 1'b0;
  string   activity = "power-up";
  realtime rise_time = 0.0;
  realtime fall_time = 0.0;
  int      rises = 0;
  int      core_edges = 0;

  always @(posedge clk)
    core_edges = core_edges + 1;

  always @(posedge tx_clk) begin
    rise_time = $realtime;
    rises = rises + 1;
    if (watching && rise_time - fall_time < 3.0 * PERIOD - 0.5)
      error($sformatf("%s: tx_clk low for %0.1f ns before a rising edge, expected at least %0.1f ns", activity,
                      rise_time - fall_time, 3.0 * PERIOD));
  end

  always @(negedge tx_clk) begin
    fall_time = $realtime;
    if (watching && (fall_time - rise_time < 2.0 * PERIOD - 0.5 || fall_time - rise_time > 2.0 * PERIOD + 0.5))
      error($sformatf("%s: tx_clk high for %0.1f ns, expected %0.1f ns", activity, fall_time - rise_time,
                      2.0 * PERIOD));
  end

  always @(negedge clk)
    if (watching && $isunknown(tx_clk))
      error($sformatf("%s: tx_clk unknown", activity));

  // rst_n falls at the given delay after a rising edge of tx_clk
  task automatic reset_at(input real delay);
    realtime start;
    int      rises_before;
    int      edges_before;

    @(posedge tx_clk);
    #(delay);
    activity = $sformatf("rst_n %0.1f ns after a rising edge", delay);
    rst_n = 1'b0;
    start = $realtime;
    rises_before = rises;
    repeat (RESET_CYCLES) @(negedge clk);

    if (rises - rises_before < 3)
      error($sformatf("%s: %0d rising edges of tx_clk after it, expected at least 3", activity,
                      rises - rises_before));
    if (rise_time > start + LAST_RISE_CYCLES * PERIOD)
      error($sformatf("%s: tx_clk rose %0.1f ns after it", activity, rise_time - start));
    if (tx_clk !== 1'b0 || fall_time > start + STOPPED_CYCLES * PERIOD)
      error($sformatf("%s: tx_clk is %b, last fell %0.1f ns after it", activity, tx_clk, fall_time - start));

    $display("%s: %0d rising edges, the last %0.1f ns and the last falling edge %0.1f ns after it", activity,
             rises - rises_before, rise_time - start, fall_time - start);

    // release mid-cycle, and the first rising edge is on the third clk edge after it
    #(PERIOD / 4.0);
    rises_before = rises;
    edges_before = core_edges;
    rst_n = 1'b1;
    wait (rises != rises_before);
    if (core_edges - edges_before != 3)
      error($sformatf("%s: first rising edge of tx_clk on clk edge %0d after release", activity,
                      core_edges - edges_before));
    repeat (RUN_CYCLES) @(negedge clk);
  endtask

  // a run started through the test access port holds the core in reset, and an abort ends it
  task automatic bist_at(input int tck_cycles);
    logic [63:0] captured;
    logic [3:0]  instruction;
    int          rises_before;
    realtime     start;

    u_jtag.idle(tck_cycles);
    activity = $sformatf("BIST start after %0d idle cycles", tck_cycles);
    u_jtag.shift_ir(IR_BIST_CONTROL, instruction);
    u_jtag.shift_dr(2, 64'h1, captured, 1'b1);
    start = $realtime;
    rises_before = rises;
    u_jtag.idle(15);
    if (rises - rises_before < 3)
      error($sformatf("%s: %0d rising edges of tx_clk after it, expected at least 3", activity,
                      rises - rises_before));
    if (tx_clk !== 1'b0 || $realtime - fall_time < 20.0 * PERIOD)
      error($sformatf("%s: tx_clk is %b, last fell %0.1f ns after it", activity, tx_clk, fall_time - start));

    rises_before = rises;
    u_jtag.shift_dr(2, 64'h2, captured, 1'b1);
    u_jtag.idle(15);
    if (rises - rises_before < 3)
      error($sformatf("%s: tx_clk did not start again after the abort", activity));
  endtask

  // watchdog
  initial begin
    #1.0e5;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    u_jtag.reset_state();
    repeat (RUN_CYCLES) @(negedge clk);
    watching = 1'b1;

    // rst_n at every phase of tx_clk, just after a clk edge, mid-cycle and just before the next edge
    for (int cycle = 0; cycle < 5; cycle++) begin
      reset_at(cycle * PERIOD + 1.0);
      reset_at(cycle * PERIOD + PERIOD / 2.0);
      reset_at(cycle * PERIOD + PERIOD - 1.0);
    end

    // a tck cycle is four core cycles, so five starts put the hold at every phase of tx_clk
    for (int start = 0; start < 5; start++)
      bist_at(start);

    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
