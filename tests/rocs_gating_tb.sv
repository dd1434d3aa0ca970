module rocs_gating_tb;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PERIOD = 8'h02;
  localparam logic [7:0] REG_TX_LIMIT = 8'h03;
  localparam logic [7:0] REG_REPLY_DELAY = 8'h04;
  localparam logic [7:0] REG_MARGIN = 8'h05;
  localparam logic [7:0] REG_THRESHOLD = 8'h06;
  localparam logic [7:0] REG_UPLINK = 8'h07;

  localparam logic [31:0] CONTROL_SCREEN = 32'h1;
  localparam logic [31:0] CONTROL_SEQUENCER = 32'h2;
  localparam logic [31:0] CONTROL_DECODER = 32'h8;

  // gated configuration registers and the values written before the scan enable rises
  localparam logic [31:0] HELD_PERIOD = 32'h1234;
  localparam logic [31:0] HELD_TX_LIMIT = 32'h2345;
  localparam logic [31:0] HELD_REPLY_DELAY = 32'h3456;
  localparam logic [31:0] HELD_MARGIN = 32'h45;
  localparam logic [31:0] HELD_THRESHOLD = 32'h156;
  localparam logic [31:0] HELD_UPLINK = 32'h12345;

  // host words held during the test phases, bit 8 being the scan enable in test mode
  localparam logic [15:0] IDLE_WORD_HIGH = 16'h0100;
  localparam logic [15:0] CAPTURE_WORD = 16'h02A5;
  localparam logic [15:0] SHIFT_WORD = 16'h05A5;
  localparam int PHASE_CYCLES = 200;

  // uplink run: target 1's transmit interval meets target 0's reply window, so it is deferred
  // and target 2 is sent at the end of that window, after the reply to target 0 has been matched
  localparam int PERIOD = 3500;
  localparam int TX_LIMIT = 3000;
  localparam int REPLY_DELAY = 300;
  localparam int MARGIN = 100;
  localparam logic [21:0] UPLINK_FIELDS = {16'hBEEF, 3'd5, 3'd3};
  localparam logic [15:0] BEAM_AZIMUTH = 16'h4000;
  localparam logic [15:0] BEAM_HALF_WIDTH = 16'h0100;
  localparam logic [15:0] DWELL_TIME = 16'h0000;
  localparam logic [15:0] TARGET_RANGE = 16'd50;
  localparam logic [23:0] FIRST_ADDRESS = 24'hA5C3E1;
  localparam logic [23:0] DEFERRED_ADDRESS = 24'h51A7E0;
  localparam logic [23:0] LATE_ADDRESS = 24'h3C96F2;
  localparam int REPLY_OFFSET = 300;
  localparam int REPLY_AMPLITUDE = 400;

  logic        clk = 1'b0;
  logic        adc_clk = 1'b0;
  logic [9:0]  adc_sum = 10'h0;
  logic        hin_clk = 1'b0;
  logic        hin_valid = 1'b0;
  logic [15:0] hin_data = 16'h0;
  wire         hout_clk;
  wire         hout_valid;
  wire  [15:0] hout_data;
  wire         tx_clk;
  wire  [3:0]  tx_data;
  logic        rst_n = 1'b0;
  logic        test_mode = 1'b0;
  logic        tck = 1'b0;
  logic        trst_n = 1'b0;
  wire         tdo;

  int          errors = 0;
  logic [15:0] words [$];

  rocs_chip dut (
    .clk        (clk),
    .adc_clk    (adc_clk),
    .adc_sum    (adc_sum),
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
    .test_mode  (test_mode),
    .tck        (tck),
    .tms        (1'b1),
    .tdi        (1'b0),
    .trst_n     (trst_n),
    .tdo        (tdo)
  );

  // clocks
  always #5.0 clk = ~clk;
  always #25.0 adc_clk = ~adc_clk;
  always #20.0 tck = ~tck;

  initial begin
    #3.0;
    forever #5.0 hin_clk = ~hin_clk;
  end

  // host words, taken mid-cycle
  always @(negedge clk) begin
    if (rst_n && hout_valid)
      words.push_back(hout_data);
  end

  // samples: sample i is presented at adc_clk rising edge 3 + i after reset
  int          sample_now = -3;
  int          reply_start = -1000000;
  logic [55:0] reply_bits = 56'h0;

  always @(posedge adc_clk) begin
    if (!rst_n)
      sample_now = -3;
    else
      sample_now = sample_now + 1;
  end

  function automatic logic [9:0] reply_sample(input int index);
    int offset;
    int bit_index;
    logic early_half;
    offset = index - reply_start;
    if (offset < 0)
      return 10'h0;
    if (offset < 100)
      return (offset < 10 || (offset >= 20 && offset < 30) || (offset >= 70 && offset < 80) || offset >= 90)
             ? 10'(REPLY_AMPLITUDE) : 10'h0;
    if (offset < 160 || offset >= 160 + 20 * 56)
      return 10'h0;
    bit_index = (offset - 160) / 20;
    early_half = (offset - 160) % 20 < 10;
    return (reply_bits[55 - bit_index] == early_half) ? 10'(REPLY_AMPLITUDE) : 10'h0;
  endfunction

  // the value for the next rising edge is set on the falling edge
  always @(negedge adc_clk)
    adc_sum = reply_sample(sample_now + 1);

  // uplinks, judged outside test mode only
  logic        uplinks_on = 1'b0;
  int          tx_edges;
  int          tx_busy_edges;
  int          uplink_count;
  int          uplink_cuts;
  int          uplink_errors;
  int          uplink_start;
  logic [55:0] uplink_message;
  logic [55:0] uplinks [$];
  int          frame_starts [$];

  rocs_tb_uplink_receiver u_uplink (
    .tx_clk          (tx_clk),
    .tx_data         (tx_data),
    .enable          (uplinks_on && test_mode === 1'b0),
    .sample_index    (sample_now),
    .edge_count      (tx_edges),
    .busy_edge_count (tx_busy_edges),
    .uplink_count    (uplink_count),
    .cut_count       (uplink_cuts),
    .error_count     (uplink_errors),
    .start_sample    (uplink_start),
    .message         (uplink_message)
  );

  always @(uplink_count)
    if (uplink_count > 0)
      uplinks.push_back(uplink_message);

  logic frame_seen = 1'b0;

  always @(posedge tx_clk) begin
    if (uplinks_on && tx_data[3] === 1'b1 && !frame_seen)
      frame_starts.push_back(sample_now);
    frame_seen = tx_data[3] === 1'b1;
  end

  task automatic error(input string message);
    $display("ERROR %0t: %s", $time, message);
    errors = errors + 1;
  endtask

  task automatic host_cycle(input logic valid, input logic [15:0] data);
    @(negedge hin_clk);
    hin_valid = valid;
    hin_data = valid ? data : 16'h0;
  endtask

  task automatic hold_host_word(input logic [15:0] data, input int cycles);
    @(negedge hin_clk);
    hin_valid = 1'b0;
    hin_data = data;
    repeat (cycles) @(negedge clk);
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    host_cycle(1'b1, {8'h30, address});
    host_cycle(1'b1, value[31:16]);
    host_cycle(1'b1, value[15:0]);
    host_cycle(1'b0, 16'h0);
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] value);
    int waited;
    words.delete();
    host_cycle(1'b1, {8'h40, address});
    host_cycle(1'b0, 16'h0);
    waited = 0;
    while (words.size() < 4 && waited < 200) begin
      @(posedge clk);
      waited = waited + 1;
    end
    value = 32'hX;
    if (words.size() < 4) begin
      error($sformatf("no register report for address %h", address));
    end else if ({words[0], words[1]} !== {4'd2, 20'd0, address}) begin
      error($sformatf("report header %h for a read of address %h", {words[0], words[1]}, address));
    end else begin
      value = {words[2], words[3]};
    end
  endtask

  task automatic check_register(input logic [7:0] address, input logic [31:0] expected);
    logic [31:0] value;
    read_register(address, value);
    if (value !== expected)
      error($sformatf("register %h reads %h, expected %h", address, value, expected));
  endtask

  task automatic check_held_registers(input string phase);
    int errors_before;
    errors_before = errors;
    check_register(REG_PERIOD, HELD_PERIOD);
    check_register(REG_TX_LIMIT, HELD_TX_LIMIT);
    check_register(REG_REPLY_DELAY, HELD_REPLY_DELAY);
    check_register(REG_MARGIN, HELD_MARGIN);
    check_register(REG_THRESHOLD, HELD_THRESHOLD);
    check_register(REG_UPLINK, HELD_UPLINK);
    if (errors != errors_before)
      $display("ERROR: configuration registers changed %s", phase);
  endtask

  task automatic check_changed_register(input logic [7:0] address, input logic [31:0] written);
    logic [31:0] value;
    read_register(address, value);
    if (value === written)
      error($sformatf("register %h still holds %h after the scan enable was high", address, value));
    else
      $display("register %h: %h before the scan enable, %h after", address, written, value);
  endtask

  task automatic wait_host_idle(input int quiet_cycles);
    int quiet;
    quiet = 0;
    while (quiet < quiet_cycles) begin
      @(negedge clk);
      quiet = hout_valid ? 0 : quiet + 1;
    end
    words.delete();
  endtask

  task automatic reset_chip();
    rst_n = 1'b0;
    test_mode = 1'b0;
    hin_valid = 1'b0;
    hin_data = 16'h0;
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);
    words.delete();
  endtask

  function automatic logic [127:0] target_record(input logic [23:0] address, input logic [15:0] range);
    return {16'h0, DWELL_TIME, 16'h0, 16'h0, BEAM_AZIMUTH, range, 5'h0, 1'b0, 1'b0, 1'b1, address};
  endfunction

  task automatic write_target(input int index, input logic [127:0] record);
    host_cycle(1'b1, {6'b000100, 10'(index)});
    for (int i = 1; i <= 8; i++)
      host_cycle(1'b1, record[16 * i - 1 -: 16]);
    host_cycle(1'b0, 16'h0);
  endtask

  task automatic send_beam(input logic [15:0] azimuth, input logic [15:0] half_width, input logic [15:0] dwell);
    host_cycle(1'b1, 16'h2000);
    host_cycle(1'b1, azimuth);
    host_cycle(1'b1, half_width);
    host_cycle(1'b1, dwell);
    host_cycle(1'b0, 16'h0);
  endtask

  // crc-24 of a 32-bit data field sent bit 31 first
  function automatic logic [23:0] parity(input logic [31:0] data);
    logic [23:0] crc;
    logic        feedback;
    crc = 24'h0;
    for (int i = 31; i >= 0; i--) begin
      feedback = data[i] ^ crc[23];
      crc = {crc[22:0], 1'b0} ^ (feedback ? 24'hFFF409 : 24'h0);
    end
    return crc;
  endfunction

  // the uplink overlays the upper half of the 48-bit product of the address and the generator
  function automatic logic [23:0] uplink_address(input logic [23:0] address);
    logic [47:0] product;
    product = 48'h0;
    for (int shift = 0; shift < 25; shift++)
      if (25'h1FFF409 >> shift & 25'h1)
        product = product ^ (48'(address) << shift);
    return product[47:24];
  endfunction

  function automatic logic [31:0] uplink_data();
    return {5'd4, UPLINK_FIELDS[2:0], 5'd0, UPLINK_FIELDS[5:3], UPLINK_FIELDS[21:6]};
  endfunction

  task automatic check_uplink(input int number, input logic [23:0] address, input string name);
    logic [55:0] expected;
    logic [55:0] message;
    expected = {uplink_data(), parity(uplink_data()) ^ uplink_address(address)};
    if (uplinks.size() <= number) begin
      error($sformatf("uplink %0d to the %s target is missing", number, name));
    end else begin
      message = uplinks[number];
      if (message !== expected)
        error($sformatf("uplink %0d to the %s target carries %h (overlay %h), expected %h (overlay %h of address %h)",
                        number, name, message, message[23:0] ^ parity(message[55:24]), expected,
                        uplink_address(address), address));
    end
  endtask

  // reply reports from the host words, register and dwell reports skipped
  task automatic find_reply_report(input logic [23:0] address, input int index, output logic found);
    int position;
    int length;
    logic [31:0] header;
    logic [31:0] second;
    found = 1'b0;
    position = 0;
    while (position + 3 < words.size()) begin
      header = {words[position], words[position + 1]};
      second = {words[position + 2], words[position + 3]};
      case (header[31:28])
        4'd1: length = 8 + (header[12] ? (header[24] ? 112 : 56) : 0);
        4'd2: length = 2;
        4'd3: length = 4;
        default: length = 1;
      endcase
      if (header[31:28] == 4'd1 && header[23] && header[22:13] == 10'(index) && second[23:0] == address)
        found = 1'b1;
      position = position + 2 * length;
    end
  endtask

  // watchdog
  initial begin
    #1.5e6;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  // scan enable
  task automatic test_scan_enable();
    $display("test scan_enable");
    reset_chip();
    write_register(REG_PERIOD, HELD_PERIOD);
    write_register(REG_TX_LIMIT, HELD_TX_LIMIT);
    write_register(REG_REPLY_DELAY, HELD_REPLY_DELAY);
    write_register(REG_MARGIN, HELD_MARGIN);
    write_register(REG_THRESHOLD, HELD_THRESHOLD);
    write_register(REG_UPLINK, HELD_UPLINK);
    check_held_registers("after their writes");

    // outside test mode bit 8 of an idle host word must not reach the gates
    hold_host_word(IDLE_WORD_HIGH, PHASE_CYCLES);
    hold_host_word(16'h0, 10);
    check_held_registers("while hin_data[8] was high outside test mode");

    // capture keeps the functional enables
    test_mode = 1'b1;
    hold_host_word(CAPTURE_WORD, PHASE_CYCLES);
    hold_host_word(16'h0, 10);
    test_mode = 1'b0;
    repeat (10) @(negedge clk);
    check_held_registers("in test mode with the scan enable low");

    // shift opens every gate, so each gated register takes its data input on every edge. the
    // host link leaves shift with whatever state the open gates gave it, so the reads wait
    // for the host output to fall quiet first
    test_mode = 1'b1;
    hold_host_word(SHIFT_WORD, PHASE_CYCLES);
    hold_host_word(16'h0, 10);
    test_mode = 1'b0;
    wait_host_idle(2000);
    check_changed_register(REG_PERIOD, HELD_PERIOD);
    check_changed_register(REG_TX_LIMIT, HELD_TX_LIMIT);
    check_changed_register(REG_REPLY_DELAY, HELD_REPLY_DELAY);
    check_changed_register(REG_MARGIN, HELD_MARGIN);
    check_changed_register(REG_THRESHOLD, HELD_THRESHOLD);
    check_changed_register(REG_UPLINK, HELD_UPLINK);
  endtask

  // uplink address
  task automatic test_uplink_address();
    int   period_start;
    int   waited;
    logic found;

    $display("test uplink_address");
    if (uplink_address(24'h123456) !== 24'h1C2732)
      error($sformatf("uplink sequence of address 123456 is %h, expected 1c2732", uplink_address(24'h123456)));
    reset_chip();
    write_register(REG_PERIOD, PERIOD);
    write_register(REG_TX_LIMIT, TX_LIMIT);
    write_register(REG_REPLY_DELAY, REPLY_DELAY);
    write_register(REG_MARGIN, MARGIN);
    write_register(REG_UPLINK, {10'h0, UPLINK_FIELDS});
    write_target(0, target_record(FIRST_ADDRESS, TARGET_RANGE));
    write_target(1, target_record(DEFERRED_ADDRESS, TARGET_RANGE));
    write_target(2, target_record(LATE_ADDRESS, TARGET_RANGE));
    for (int i = 3; i < 1024; i++)
      write_target(i, 128'h0);
    write_register(REG_CONTROL, CONTROL_SCREEN | CONTROL_SEQUENCER | CONTROL_DECODER);
    uplinks.delete();
    frame_starts.delete();
    uplinks_on = 1'b1;
    send_beam(BEAM_AZIMUTH, BEAM_HALF_WIDTH, DWELL_TIME);

    waited = 0;
    while (frame_starts.size() == 0 && waited < 200000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    if (frame_starts.size() == 0) begin
      error("no uplink from the plan");
      return;
    end

    // the reply to the first target arrives early in its window
    period_start = (frame_starts[0] / PERIOD) * PERIOD;
    reply_bits[55:24] = {5'd4, 27'h0123456};
    reply_bits[23:0] = parity(reply_bits[55:24]) ^ FIRST_ADDRESS;
    reply_start = period_start + REPLY_OFFSET;

    // the match must be reported before the late target's uplink starts, or its address read
    // would no longer be followed by another read before its use
    waited = 0;
    while (frame_starts.size() < 2 && waited < 40000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    find_reply_report(FIRST_ADDRESS, 0, found);
    if (!found)
      error("no matched reply report for the first target before the late target's uplink started");

    waited = 0;
    while (uplinks.size() < 2 && waited < 4000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    uplinks_on = 1'b0;

    if (frame_starts.size() >= 2)
      $display("uplinks start at samples %0d and %0d, the reply at %0d", frame_starts[0], frame_starts[1],
               reply_start);
    check_uplink(0, FIRST_ADDRESS, "first");
    check_uplink(1, LATE_ADDRESS, "late");
    if (uplink_errors != 0 || uplink_cuts != 0)
      error($sformatf("uplink receiver saw %0d errors and %0d cut uplinks", uplink_errors, uplink_cuts));
  endtask

  initial begin
    test_scan_enable();
    test_uplink_address();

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
