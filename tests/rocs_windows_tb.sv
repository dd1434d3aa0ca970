module rocs_windows_tb;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [7:0] REG_PERIOD = 8'h02;
  localparam logic [7:0] REG_TX_LIMIT = 8'h03;
  localparam logic [7:0] REG_REPLY_DELAY = 8'h04;
  localparam logic [7:0] REG_MARGIN = 8'h05;

  localparam logic [31:0] CONTROL_RUN = 32'hB;

  // MARGIN above REPLY_DELAY starts every window of a near target before its slot
  localparam int PERIOD = 6000;
  localparam int TX_LIMIT = 5000;
  localparam int REPLY_DELAY = 20;
  localparam int MARGIN = 200;
  localparam int SHORT_SAMPLES = 1280;
  localparam int LONG_SAMPLES = 2400;

  localparam logic [15:0] PAIR_AZIMUTH = 16'h4000;
  localparam logic [15:0] DENSE_AZIMUTH = 16'h8000;
  localparam logic [15:0] HALF_WIDTH = 16'h0100;
  localparam logic [23:0] FIRST_ADDRESS = 24'hA00000;
  localparam logic [23:0] SECOND_ADDRESS = 24'hB00001;
  localparam int DENSE_TARGETS = 12;

  // the reply to target 0 arrives before the plan opens and is found in its first period
  localparam int REPLY_LEAD = 50;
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
    .test_mode  (1'b0),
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

  always @(negedge adc_clk)
    adc_sum = reply_sample(sample_now + 1);

  // uplinks with their start samples
  int          uplink_count;
  int          uplink_cuts;
  int          uplink_errors;
  int          uplink_start;
  logic [55:0] uplink_message;
  int          tx_edges;
  int          tx_busy_edges;
  int          starts [$];
  logic [55:0] messages [$];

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

  always @(uplink_count) begin
    if (uplink_count > 0) begin
      starts.push_back(uplink_start);
      messages.push_back(uplink_message);
    end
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

  task automatic write_register(input logic [7:0] address, input logic [31:0] value);
    host_cycle(1'b1, {8'h30, address});
    host_cycle(1'b1, value[31:16]);
    host_cycle(1'b1, value[15:0]);
    host_cycle(1'b0, 16'h0);
  endtask

  // the target class, UF5 and long reply, sets the range, so every uplink tells its own window
  function automatic int class_range(input logic uf5, input logic long_reply);
    case ({uf5, long_reply})
      2'b00: return 0;
      2'b10: return 100;
      2'b01: return 50;
      default: return 1200;
    endcase
  endfunction

  function automatic logic [127:0] target_record(input logic [23:0] address, input logic uf5, input logic long_reply,
                                                 input logic [15:0] azimuth);
    logic [15:0] range;
    range = 16'(class_range(uf5, long_reply));
    return {16'h0, 16'h0, 16'h0, 16'h0, azimuth, range, 5'h0, uf5, long_reply, 1'b1, address};
  endfunction

  task automatic write_target(input int index, input logic [127:0] record);
    host_cycle(1'b1, {6'b000100, 10'(index)});
    for (int i = 1; i <= 8; i++)
      host_cycle(1'b1, record[16 * i - 1 -: 16]);
    host_cycle(1'b0, 16'h0);
  endtask

  task automatic send_beam(input logic [15:0] azimuth);
    host_cycle(1'b1, 16'h2000);
    host_cycle(1'b1, azimuth);
    host_cycle(1'b1, HALF_WIDTH);
    host_cycle(1'b1, 16'h0);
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

  function automatic logic uplink_uf5(input int number);
    logic [55:0] message;
    message = messages[number];
    return message[55:51] == 5'd5;
  endfunction

  function automatic logic uplink_long(input int number);
    logic [55:0] message;
    message = messages[number];
    return message[47:43] == 5'd16;
  endfunction

  function automatic int window_first(input int number);
    return starts[number] + class_range(uplink_uf5(number), uplink_long(number)) + REPLY_DELAY - MARGIN;
  endfunction

  function automatic int window_last(input int number);
    return starts[number] + class_range(uplink_uf5(number), uplink_long(number)) + REPLY_DELAY + MARGIN
           + (uplink_long(number) ? LONG_SAMPLES : SHORT_SAMPLES);
  endfunction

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
    #3.0e6;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    int   plan_start;
    int   waited;
    int   period_of [$];
    int   dense_period;
    int   dense_count;
    int   overlap;
    logic found;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);

    write_register(REG_PERIOD, PERIOD);
    write_register(REG_TX_LIMIT, TX_LIMIT);
    write_register(REG_REPLY_DELAY, REPLY_DELAY);
    write_register(REG_MARGIN, MARGIN);
    write_target(0, target_record(FIRST_ADDRESS, 1'b0, 1'b0, PAIR_AZIMUTH));
    write_target(1, target_record(SECOND_ADDRESS, 1'b1, 1'b0, PAIR_AZIMUTH));
    for (int i = 2; i < 2 + DENSE_TARGETS; i++)
      write_target(i, target_record(24'hC00000 + 24'(i), 1'((i - 2) % 2), 1'((i - 2) / 2 % 2), DENSE_AZIMUTH));
    for (int i = 2 + DENSE_TARGETS; i < 1024; i++)
      write_target(i, 128'h0);
    write_register(REG_CONTROL, CONTROL_RUN);

    // the pair's plan starts at the next period boundary
    plan_start = (sample_now / PERIOD + 1) * PERIOD;
    if (plan_start - sample_now < 1000)
      error($sformatf("the pair's screen starts at sample %0d, too near the boundary at %0d", sample_now, plan_start));
    reply_bits[55:24] = {5'd4, 27'h0123456};
    reply_bits[23:0] = parity(reply_bits[55:24]) ^ FIRST_ADDRESS;
    reply_start = plan_start - REPLY_LEAD;
    send_beam(PAIR_AZIMUTH);

    // the dense dwell is screened while the pair's plan runs. its plan opens one period after the pair's
    // plan ends, so its first period has ended five periods after the pair's plan opened
    waited = 0;
    while (starts.size() == 0 && waited < 2 * PERIOD) begin
      @(posedge adc_clk);
      waited = waited + 1;
    end
    if (starts.size() == 0) begin
      error("no uplink from the pair's plan");
    end else begin
      send_beam(DENSE_AZIMUTH);
      while (sample_now < starts[0] + 5 * PERIOD)
        @(posedge adc_clk);

      // target 0 alone in the first period, target 1 at the start of the next
      if (starts[0] < plan_start || starts[0] > plan_start + 10)
        error($sformatf("the pair's plan starts at sample %0d, expected the boundary at %0d", starts[0], plan_start));
      if (uplink_uf5(0) || uplink_long(0))
        error("the first uplink is not to target 0");
      if (starts.size() < 2 || !uplink_uf5(1) || uplink_long(1))
        error("the second uplink is not to target 1");
      else if (starts[1] - starts[0] < PERIOD - 2 || starts[1] - starts[0] > PERIOD + 2)
        error($sformatf("target 1 is sent %0d samples after target 0, expected %0d (slot 0 of the next period)",
                        starts[1] - starts[0], PERIOD));

      // no two windows of one period overlap, with two samples allowed for the transmit grid
      foreach (starts[i])
        period_of.push_back((starts[i] - starts[0] + 2) / PERIOD);
      foreach (starts[i]) begin
        for (int j = i + 1; j < starts.size(); j++) begin
          if (period_of[j] == period_of[i]) begin
            overlap = (window_last(i) < window_last(j) ? window_last(i) : window_last(j))
                      - (window_first(i) > window_first(j) ? window_first(i) : window_first(j));
            if (overlap > 2)
              error($sformatf("uplinks at samples %0d and %0d have windows overlapping by %0d samples", starts[i],
                              starts[j], overlap));
          end
        end
      end

      // the third uplink opens the dense dwell's plan
      dense_count = 0;
      if (starts.size() > 2) begin
        dense_period = period_of[2];
        foreach (starts[i])
          if (period_of[i] == dense_period)
            dense_count = dense_count + 1;
      end
      $display("%0d uplinks, %0d in the first period of the dense dwell", starts.size(), dense_count);
      if (dense_count < 2)
        error($sformatf("the dense dwell places %0d windows in its first period, expected at least 2", dense_count));
    end

    find_reply_report(FIRST_ADDRESS, 0, found);
    if (!found)
      error($sformatf("the reply arriving %0d samples before the plan opens is not matched to target 0", REPLY_LEAD));
    if (uplink_errors != 0 || uplink_cuts != 0)
      error($sformatf("uplink receiver saw %0d errors and %0d cut uplinks", uplink_errors, uplink_cuts));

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
