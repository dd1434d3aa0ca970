module rocs_confidence_tb;

  localparam logic [7:0] REG_CONTROL = 8'h01;
  localparam logic [31:0] CONTROL_DETAIL = 32'h4;
  localparam logic [31:0] CONTROL_DECODER = 32'h8;

  // a short reply whose last preamble pulse sums to 3011. bit 9 has A = 3010 and B = 1505,
  // so |A - B| is 0.5 under half that sum and its flag must stay clear
  localparam int PULSE_LEVEL = 301;
  localparam int REFERENCE = 3011;
  localparam int WEAK_BIT = 9;
  localparam int WEAK_SAMPLES = 5;
  localparam logic [23:0] ADDRESS = 24'h123456;
  localparam logic [31:0] REPLY_HEAD = {5'd4, 5'b00001, 22'h0};
  localparam logic [31:0] EXPECTED_HEADER = 32'h10001001;
  localparam int REPORT_WORDS = 8 + 56;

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
  wire         tdo;

  int          errors = 0;
  logic [15:0] halves [$];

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
    .trst_n     (1'b0),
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
      halves.push_back(hout_data);
  end

  // samples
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
    int half_offset;
    offset = index - reply_start;
    if (offset < 0)
      return 10'h0;
    if (offset == 90)
      return 10'(REFERENCE - 9 * PULSE_LEVEL);
    if (offset < 100)
      return (offset < 10 || (offset >= 20 && offset < 30) || (offset >= 70 && offset < 80) || offset >= 90)
             ? 10'(PULSE_LEVEL) : 10'h0;
    if (offset < 160 || offset >= 160 + 20 * 56)
      return 10'h0;
    bit_index = (offset - 160) / 20;
    half_offset = (offset - 160) % 20;
    if (bit_index == WEAK_BIT && half_offset >= 10)
      return (half_offset < 10 + WEAK_SAMPLES) ? 10'(PULSE_LEVEL) : 10'h0;
    return (reply_bits[55 - bit_index] == (half_offset < 10)) ? 10'(PULSE_LEVEL) : 10'h0;
  endfunction

  // the value for the next rising edge is set on the falling edge
  always @(negedge adc_clk)
    adc_sum = reply_sample(sample_now + 1);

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

  function automatic logic [31:0] report_word(input int index);
    return {halves[2 * index], halves[2 * index + 1]};
  endfunction

  // watchdog
  initial begin
    #400000.0;
    $display("BENCH FAIL: watchdog");
    $fatal(1, "watchdog expired");
  end

  initial begin
    int          waited;
    logic [31:0] record;
    logic [31:0] totals;

    $display("test confidence");
    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);
    write_register(REG_CONTROL, CONTROL_DECODER | CONTROL_DETAIL);

    reply_bits = {REPLY_HEAD, parity(REPLY_HEAD) ^ ADDRESS};
    reply_start = sample_now + 20;

    waited = 0;
    while (halves.size() < 2 * REPORT_WORDS && waited < 20000) begin
      @(negedge clk);
      waited = waited + 1;
    end
    repeat (100) @(negedge clk);

    if (halves.size() != 2 * REPORT_WORDS) begin
      error($sformatf("%0d host half words, expected one detailed report of %0d words", halves.size(), REPORT_WORDS));
    end else begin
      if (report_word(0) !== EXPECTED_HEADER)
        error($sformatf("report header %h, expected %h", report_word(0), EXPECTED_HEADER));
      if (report_word(1) !== {8'h0, ADDRESS})
        error($sformatf("reply address %h, expected %h", report_word(1), ADDRESS));
      totals = report_word(7);
      if (totals[21:8] !== 14'(REFERENCE))
        error($sformatf("reference %0d, expected %0d", totals[21:8], REFERENCE));
      for (int position = 0; position < 56; position++) begin
        record = report_word(8 + position);
        if (record[1:0] !== {position != WEAK_BIT, reply_bits[55 - position]})
          error($sformatf("bit record %0d is %h, confidence %b and bit %b, expected %b and %b", position, record,
                          record[1], record[0], position != WEAK_BIT, reply_bits[55 - position]));
      end
    end

    if (errors == 0) begin
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("BENCH FAIL: %0d errors", errors);
      $fatal(1, "%0d errors", errors);
    end
  end

endmodule
