module rocs_registers_tb;

  localparam logic [31:0] CHIP_ID = 32'h524F4353;

  // writable registers and the values they are given first, each with a zero in every field
  // bit that an all-ones write through a decode alias would set
  localparam int WRITABLE = 7;
  localparam logic [7:0]  WRITABLE_ADDRESS [WRITABLE] = '{8'h01, 8'h02, 8'h03, 8'h04, 8'h05, 8'h06, 8'h07};
  localparam logic [31:0] WRITABLE_VALUE [WRITABLE] = '{32'h0, 32'h1234, 32'h2345, 32'h3456, 32'h45, 32'h156,
                                                        32'h12345};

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
  logic [15:0] words [$];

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

  // watchdog
  initial begin
    #2.0e6;
    $display("BENCH FAIL: watchdog");
    $finish;
  end

  initial begin
    logic [7:0] address;
    logic       mapped;

    repeat (20) @(negedge clk);
    rst_n = 1'b1;
    repeat (50) @(negedge clk);
    check_register(8'h00, CHIP_ID);

    for (int i = 0; i < WRITABLE; i++)
      write_register(WRITABLE_ADDRESS[i], WRITABLE_VALUE[i]);
    for (int i = 0; i < WRITABLE; i++)
      check_register(WRITABLE_ADDRESS[i], WRITABLE_VALUE[i]);

    // every other address takes an all-ones write, which must reach no register
    for (int a = 0; a < 256; a++) begin
      address = 8'(a);
      mapped = 1'b0;
      for (int i = 0; i < WRITABLE; i++)
        mapped = mapped | (address == WRITABLE_ADDRESS[i]);
      if (!mapped)
        write_register(address, 32'hFFFFFFFF);
    end

    for (int i = 0; i < WRITABLE; i++)
      check_register(WRITABLE_ADDRESS[i], WRITABLE_VALUE[i]);
    check_register(8'h00, CHIP_ID);
    check_register(8'h08, 32'd3);
    check_register(8'h09, 32'h0);
    check_register(8'hFF, 32'h0);

    repeat (20) @(negedge clk);
    if (errors == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL: %0d errors", errors);
    $finish;
  end

endmodule
