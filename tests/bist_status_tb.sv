module bist_status_tb;

  localparam logic [3:0] IR_BIST_CONTROL = 4'b1000;
  localparam logic [3:0] IR_BIST_STATUS = 4'b1001;
  localparam real PERIOD = 10.0;

  // a poll of the three low status bits takes seven tck cycles, so seven runs, each polling from a
  // later tck cycle, put a capture on every tck edge around the end of a run
  localparam int POLL_CYCLES = 7;
  localparam int POLL_LIMIT = 1000;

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

  // one BIST run, polled from Run-Test/Idle after the given number of idle cycles
  task automatic run_and_poll(input int offset);
    logic [63:0] captured;
    logic [3:0]  instruction;
    logic [15:0] status;
    logic [2:0]  previous;
    logic        sampled;
    int          polls;

    u_jtag.shift_ir(IR_BIST_CONTROL, instruction);
    u_jtag.shift_dr(2, 64'h1, captured, 1'b1);
    u_jtag.shift_ir(IR_BIST_STATUS, instruction);
    u_jtag.idle(offset);

    // capture and three bits out, then Exit1-DR, Update-DR, Select-DR and Capture-DR again,
    // or on done the rest of the register
    u_jtag.move(1'b1);
    u_jtag.move(1'b0);
    status = 16'h0001;
    polls = 0;
    while (status[1] !== 1'b1 && polls < POLL_LIMIT) begin
      previous = status[2:0];
      u_jtag.move(1'b0);
      u_jtag.step(1'b0, 1'b0, status[0]);
      u_jtag.step(1'b0, 1'b0, status[1]);
      u_jtag.step(status[1] !== 1'b1, 1'b0, status[2]);
      polls = polls + 1;
      if (status[1] === 1'b1) begin
        for (int i = 3; i < 16; i++) begin
          u_jtag.step(i == 15, 1'b0, sampled);
          status[i] = sampled;
        end
        u_jtag.move(1'b1);
        u_jtag.move(1'b0);
      end else begin
        u_jtag.move(1'b1);
        u_jtag.move(1'b1);
        u_jtag.move(1'b0);
      end
    end

    if (polls >= POLL_LIMIT)
      error($sformatf("run %0d: no done in %0d polls", offset, polls));
    else if (status !== 16'h0006)
      error($sformatf("run %0d, poll %0d: BIST_STATUS reads %h after bits 2:0 read %b, expected 0006",
                      offset, polls, status, previous));
    else
      $display("run %0d: done at poll %0d after %b", offset, polls, previous);
  endtask

  // watchdog
  initial begin
    #2.0e6;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  initial begin
    $timeformat(-9, 1, " ns", 0);
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    trst_n = 1'b1;
    u_jtag.reset_state();

    for (int offset = 0; offset < POLL_CYCLES; offset++)
      run_and_poll(offset);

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
