// First interrogation of a plan against the capture of its slot sample, with the plan taken in
// at every core cycle across a period boundary.
//
// Interface specification, Plans, periods and uplinks: a completed plan starts at the next period
// boundary; while CONTROL.sequencer_enable is clear it waits and starts at the first boundary after
// the bit is set; each interrogation starts 130 to 180 ns after the capture of its slot sample at
// the ADC pins, in the third or fourth tx_clk period after it. The first commit of every period is
// at slot offset 0, so the first interrogation of a plan has the boundary sample as its slot sample.
//
// One valid target in the beam (range 0, short reply), PERIOD 1400, TX_LIMIT 1000, REPLY_DELAY 20
// and MARGIN 20, so each plan holds one interrogation at slot 0 of its first period.
// Sweep "enable": a plan waits with sequencer_enable clear, and the WRITE that sets the bit is sent
// from 12 core cycles before the capture of a boundary sample at the ADC pins to 5 after it, one
// cycle apart, a new plan at each step.
// Sweep "complete": sequencer_enable is set and no plan runs, and the BEAM is sent at 18 times one
// core cycle apart, so that its plan completes on either side of a boundary.
//
// Each step checks that the plan starts at the stepped boundary or at the one after it, and not at
// the stepped one once an earlier step has taken the one after, and that its interrogation starts
// 130 to 180 ns after the capture of that boundary's sample, in the third or fourth tx_clk period
// after it. +adc_ppm=N runs adc_clk N ppm away from one fifth of clk, which moves the phase of
// each step's boundary against clk.
module rocs_plan_start_tb;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PERIOD = 8'h02;
  localparam logic [7:0] REG_TX_LIMIT = 8'h03;
  localparam logic [7:0] REG_REPLY_DELAY = 8'h04;
  localparam logic [7:0] REG_MARGIN = 8'h05;

  // screen_enable and decoder_enable, with and without sequencer_enable
  localparam logic [31:0] CONTROL_RUN = 32'hB;
  localparam logic [31:0] CONTROL_HOLD = 32'h9;

  localparam int PERIOD = 1400;
  localparam int TX_LIMIT = 1000;
  localparam int REPLY_DELAY = 20;
  localparam int MARGIN = 20;

  localparam logic [15:0] AZIMUTH = 16'h4000;
  localparam logic [15:0] HALF_WIDTH = 16'h0100;
  localparam logic [23:0] ADDRESS = 24'hA5C301;

  // the sweeps: step d sends its WRITE at the boundary sample's capture plus d core cycles, and its
  // BEAM at that time less COMPLETE_LEAD_NS, about the time from a BEAM to its plan's completion
  localparam int FIRST_STEP = -12;
  localparam int STEPS = 18;
  localparam real CYCLE_NS = 10.0;
  localparam real COMPLETE_LEAD_NS = 10670.0;

  localparam real LATENCY_MIN_NS = 130.0;
  localparam real LATENCY_MAX_NS = 180.0;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic        hin_clk = 1'b0;
  logic        hin_valid = 1'b0;
  logic [15:0] hin_data = 16'h0;
  wire         hout_clk;
  wire         hout_valid;
  wire  [15:0] hout_data;
  wire         tx_clk;
  wire  [3:0]  tx_data;
  logic        rst_n = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  wire         tdo;

  int          errors = 0;

  rocs_chip dut (
    .clk        (clk),
    .adc_clk    (adc_clk),
    .adc_sum    (10'h0),
    .adc_ratio  (10'h0),
    .hin_clk    (hin_clk),
    .hin_valid  (hin_valid),
    .hin_data   (hin_data),
    .hout_clk   (hout_clk),
    .hout_valid (hout_valid),
    .hout_data  (hout_data),
    .tx_clk     (tx_clk),
    .tx_data    (tx_data),
    .rst_n      (rst_n),
    .test_mode  (1'b0),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .trst_n     (trst_n),
    .tdo        (tdo)
  );

  // clocks
  always #5.0 clk = ~clk;
  // +adc_ppm=N makes adc_clk N ppm faster than one fifth of clk (slower for N below 0)
  real         adc_ppm = 0.0;
  real         sample_ns = 50.0;

  initial begin
    if ($value$plusargs("adc_ppm=%f", adc_ppm))
      sample_ns = 50.0 * (1.0 - adc_ppm * 1.0e-6);
    forever #(sample_ns / 2.0) adc_clk = ~adc_clk;
  end
  always #20.0 tck = ~tck;

  initial begin
    #3.0;
    forever #5.0 hin_clk = ~hin_clk;
  end

  // samples: sample i is captured at adc_clk rising edge 3 + i after reset, as in the other benches
  int          sample_now = -3;
  localparam int MAX_SAMPLES = 262144;
  realtime     capture_time [0:MAX_SAMPLES-1];

  always @(posedge adc_clk) begin
    if (!rst_n) begin
      sample_now = -3;
    end else begin
      sample_now = sample_now + 1;
      if (sample_now >= 0 && sample_now < MAX_SAMPLES)
        capture_time[sample_now] = $realtime;
    end
  end

  // starts of interrogations (frame bit rising) and rising edges of tx_clk
  realtime     frame_rises [$];
  realtime     tx_clk_rises [$];

  always @(posedge tx_data[3])
    if (rst_n)
      frame_rises.push_back($realtime);

  always @(posedge tx_clk)
    if (rst_n)
      tx_clk_rises.push_back($realtime);

  // the uplink receiver checks every interrogation's waveform and message
  int          uplink_count;
  int          uplink_cuts;
  int          uplink_errors;
  int          uplink_start;
  logic [55:0] uplink_message;
  int          tx_edges;
  int          tx_busy_edges;

  rocs_tb_uplink_receiver u_uplink (
    .tx_clk          (tx_clk),
    .tx_data         (tx_data),
    .enable          (rst_n),
    .sample_index    (sample_now),
    .edge_count      (tx_edges),
    .busy_edge_count (tx_busy_edges),
    .uplink_count    (uplink_count),
    .cut_count       (uplink_cuts),
    .error_count     (uplink_errors),
    .start_sample    (uplink_start),
    .message         (uplink_message)
  );

  task automatic error(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  task automatic host_cycle(input logic valid, input logic [15:0] data);
    @(negedge hin_clk);
    hin_valid = valid;
    hin_data = valid ? data : 16'h0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    host_cycle(1'b1, {8'h30, address});
    host_cycle(1'b1, value[31:16]);
    host_cycle(1'b1, value[15:0]);
    host_cycle(1'b0, 16'h0);
  endtask

  // a short reply at range 0: the packer places it at slot 0 of the plan's first period
  function automatic logic [127:0] target_record(input logic [23:0] address, input logic [15:0] azimuth);
    return {16'h0, 16'h0, 16'h0, 16'h0, azimuth, 16'h0, 5'h0, 1'b0, 1'b0, 1'b1, address};
  endfunction

  task automatic write_target(input int index, input logic [127:0] record);
    host_cycle(1'b1, {6'b000100, 10'(index)});
    for (int i = 1; i <= 8; i++)
      host_cycle(1'b1, record[16 * i - 1 -: 16]);
    host_cycle(1'b0, 16'h0);
  endtask

  task automatic send_beam();
    host_cycle(1'b1, 16'h2000);
    host_cycle(1'b1, AZIMUTH);
    host_cycle(1'b1, HALF_WIDTH);
    host_cycle(1'b1, 16'h0);
    host_cycle(1'b0, 16'h0);
  endtask

  // waits until sample index has been captured
  task automatic wait_sample(input int index);
    while (sample_now < index)
      @(posedge adc_clk);
  endtask

  // wall time of the capture of a sample not yet captured, from the fixed adc_clk period
  function automatic realtime expected_capture(input int index);
    return capture_time[sample_now] + sample_ns * (index - sample_now);
  endfunction

  // waits for the next interrogation to start, and checks it against its slot sample, which is the
  // sample of the last boundary captured before it. returns that boundary's sample index
  task automatic check_first(input string sweep, input int step, input int stepped_boundary,
                             input int earliest_boundary, output int boundary);
    int      frames;
    realtime frame;
    realtime capture;
    real     latency;
    int      periods;
    frames = frame_rises.size();
    while (frame_rises.size() == frames && sample_now < stepped_boundary + 3 * PERIOD)
      @(posedge adc_clk);
    boundary = -1;
    if (frame_rises.size() == frames) begin
      error($sformatf("%s step %0d: no interrogation by sample %0d", sweep, step, sample_now));
      return;
    end
    frame = frame_rises[frames];
    boundary = stepped_boundary - PERIOD;
    while (boundary + PERIOD <= sample_now && capture_time[boundary + PERIOD] < frame)
      boundary = boundary + PERIOD;
    capture = capture_time[boundary];
    latency = frame - capture;
    periods = 0;
    foreach (tx_clk_rises[i])
      if (tx_clk_rises[i] > capture && tx_clk_rises[i] <= frame)
        periods = periods + 1;
    $display("%s step %0d: plan starts at boundary %0d (stepped %0d), interrogation %0.1f ns after the capture, tx_clk period %0d",
             sweep, step, boundary, stepped_boundary, latency, periods);
    if (boundary != stepped_boundary && boundary != stepped_boundary + PERIOD)
      error($sformatf("%s step %0d: the plan starts at boundary %0d, expected %0d or %0d", sweep, step, boundary,
                      stepped_boundary, stepped_boundary + PERIOD));
    else if (boundary - stepped_boundary < earliest_boundary)
      error($sformatf("%s step %0d: the plan starts at the stepped boundary, after a step before it took the next",
                      sweep, step));
    if (latency < LATENCY_MIN_NS || latency > LATENCY_MAX_NS)
      error($sformatf("%s step %0d: the first interrogation starts %0.1f ns after the capture of its slot sample, expected %0.0f to %0.0f ns",
                      sweep, step, latency, LATENCY_MIN_NS, LATENCY_MAX_NS));
    if (periods < 3 || periods > 4)
      error($sformatf("%s step %0d: the first interrogation starts in tx_clk period %0d after its slot sample, expected 3 or 4",
                      sweep, step, periods));
  endtask

  // watchdog
  initial begin
    #12.0e6;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int next_free;
    int stepped;
    int boundary;
    int earliest;
    real complete_lead_ns;
    if (!$value$plusargs("lead_ns=%f", complete_lead_ns))
      complete_lead_ns = COMPLETE_LEAD_NS;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);

    write_register(REG_PERIOD, PERIOD);
    write_register(REG_TX_LIMIT, TX_LIMIT);
    write_register(REG_REPLY_DELAY, REPLY_DELAY);
    write_register(REG_MARGIN, MARGIN);
    write_target(0, target_record(ADDRESS, AZIMUTH));
    for (int i = 1; i < 1024; i++)
      write_target(i, 128'h0);
    write_register(REG_CONTROL, CONTROL_HOLD);

    // sweep "enable". a plan that starts at boundary b runs until b + PERIOD, so the next plan can
    // start at b + 2 * PERIOD at the earliest
    next_free = 0;
    earliest = 0;
    for (int step = FIRST_STEP; step < FIRST_STEP + STEPS; step++) begin
      send_beam();
      stepped = ((sample_now + 400) / PERIOD + 1) * PERIOD;
      if (stepped < next_free)
        stepped = next_free;
      wait_sample(stepped - 10);
      #(expected_capture(stepped) + step * CYCLE_NS - $realtime);
      write_register(REG_CONTROL, CONTROL_RUN);
      check_first("enable", step, stepped, earliest, boundary);
      write_register(REG_CONTROL, CONTROL_HOLD);
      if (boundary < 0)
        break;
      earliest = boundary - stepped;
      next_free = boundary + 2 * PERIOD;
    end

    // sweep "complete"
    write_register(REG_CONTROL, CONTROL_RUN);
    earliest = 0;
    for (int step = FIRST_STEP; step < FIRST_STEP + STEPS; step++) begin
      stepped = ((sample_now + 400) / PERIOD + 1) * PERIOD;
      if (stepped < next_free)
        stepped = next_free;
      wait_sample(stepped - 240);
      #(expected_capture(stepped) + step * CYCLE_NS - complete_lead_ns - $realtime);
      send_beam();
      check_first("complete", step, stepped, earliest, boundary);
      if (boundary < 0)
        break;
      earliest = boundary - stepped;
      next_free = boundary + 2 * PERIOD;
    end

    // the last interrogation ends about 20 us after it starts
    wait_sample(sample_now + 500);
    if (uplink_errors != 0 || uplink_cuts != 0)
      error($sformatf("uplink receiver saw %0d errors and %0d cut uplinks", uplink_errors, uplink_cuts));
    if (sample_now >= MAX_SAMPLES)
      error($sformatf("the run reached sample %0d, beyond the %0d capture times kept", sample_now, MAX_SAMPLES));
    if (uplink_count != 2 * STEPS)
      error($sformatf("%0d interrogations, expected %0d", uplink_count, 2 * STEPS));

    repeat (20) @(negedge clk);
    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $finish;
    end
  end

endmodule
