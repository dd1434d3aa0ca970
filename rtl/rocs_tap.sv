module rocs_tap (
    input  logic       tck,
    input  logic       rst_n,
    input  logic       tms,
    input  logic       tdi,
    output logic       tdo,
    output logic       bist_start_toggle,
    output logic       bist_abort_toggle,
    input  logic       bist_start_acknowledge,
    input  logic       bist_abort_acknowledge,
    input  logic       bist_running,
    input  logic       bist_done,
    input  logic       bist_pass,
    input  logic [9:0] bist_fail
);

  localparam logic [3:0] TEST_LOGIC_RESET = 4'd0;
  localparam logic [3:0] RUN_TEST_IDLE = 4'd1;
  localparam logic [3:0] SELECT_DR = 4'd2;
  localparam logic [3:0] CAPTURE_DR = 4'd3;
  localparam logic [3:0] SHIFT_DR = 4'd4;
  localparam logic [3:0] EXIT1_DR = 4'd5;
  localparam logic [3:0] PAUSE_DR = 4'd6;
  localparam logic [3:0] EXIT2_DR = 4'd7;
  localparam logic [3:0] UPDATE_DR = 4'd8;
  localparam logic [3:0] SELECT_IR = 4'd9;
  localparam logic [3:0] CAPTURE_IR = 4'd10;
  localparam logic [3:0] SHIFT_IR = 4'd11;
  localparam logic [3:0] EXIT1_IR = 4'd12;
  localparam logic [3:0] PAUSE_IR = 4'd13;
  localparam logic [3:0] EXIT2_IR = 4'd14;
  localparam logic [3:0] UPDATE_IR = 4'd15;

  localparam logic [3:0] IDCODE = 4'b0001;
  localparam logic [3:0] BIST_CONTROL = 4'b1000;
  localparam logic [3:0] BIST_STATUS = 4'b1001;
  localparam logic [31:0] IDCODE_VALUE = 32'h1A5C1001;

  // controller
  logic [3:0] state_q;
  logic [3:0] state_next;

  always_comb begin
    case (state_q)
      TEST_LOGIC_RESET: state_next = tms ? TEST_LOGIC_RESET : RUN_TEST_IDLE;
      RUN_TEST_IDLE:    state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_DR:        state_next = tms ? SELECT_IR : CAPTURE_DR;
      CAPTURE_DR:       state_next = tms ? EXIT1_DR : SHIFT_DR;
      SHIFT_DR:         state_next = tms ? EXIT1_DR : SHIFT_DR;
      EXIT1_DR:         state_next = tms ? UPDATE_DR : PAUSE_DR;
      PAUSE_DR:         state_next = tms ? EXIT2_DR : PAUSE_DR;
      EXIT2_DR:         state_next = tms ? UPDATE_DR : SHIFT_DR;
      UPDATE_DR:        state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
      SELECT_IR:        state_next = tms ? TEST_LOGIC_RESET : CAPTURE_IR;
      CAPTURE_IR:       state_next = tms ? EXIT1_IR : SHIFT_IR;
      SHIFT_IR:         state_next = tms ? EXIT1_IR : SHIFT_IR;
      EXIT1_IR:         state_next = tms ? UPDATE_IR : PAUSE_IR;
      PAUSE_IR:         state_next = tms ? EXIT2_IR : PAUSE_IR;
      EXIT2_IR:         state_next = tms ? UPDATE_IR : SHIFT_IR;
      default:          state_next = tms ? SELECT_DR : RUN_TEST_IDLE;
    endcase
  end

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= TEST_LOGIC_RESET;
    end else begin
      state_q <= state_next;
    end
  end

  // status and acknowledge synchronizers
  logic [12:0] status;
  logic [12:0] status_sync;
  logic [12:0] status_previous_q;
  logic        status_settled;
  logic [12:0] status_shown;
  logic        start_acknowledge_sync;
  logic        abort_acknowledge_sync;

  assign status = {bist_fail, bist_pass, bist_done, bist_running};

  for (genvar bit_index = 0; bit_index < 13; bit_index++) begin : gen_status_sync
    rocs_sync u_sync (
        .clk  (tck),
        .rst_n(rst_n),
        .d    (status[bit_index]),
        .q    (status_sync[bit_index])
    );
  end

  // the engine changes running, done and pass on one edge, and their synchronizers can resolve a
  // tck cycle apart. done is shown only when two successive samples of the whole status agree, so
  // a capture that shows done also shows that run's pass and fail flags. this needs the bits to
  // arrive within one tck cycle of each other, which the 10 ns bound on the crossing gives
  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      status_previous_q <= '0;
    end else begin
      status_previous_q <= status_sync;
    end
  end

  assign status_settled = status_sync == status_previous_q;
  assign status_shown = {status_sync[12:2], status_sync[1] && status_settled, status_sync[0]};

  rocs_sync u_start_acknowledge_sync (
      .clk  (tck),
      .rst_n(rst_n),
      .d    (bist_start_acknowledge),
      .q    (start_acknowledge_sync)
  );

  rocs_sync u_abort_acknowledge_sync (
      .clk  (tck),
      .rst_n(rst_n),
      .d    (bist_abort_acknowledge),
      .q    (abort_acknowledge_sync)
  );

  // instruction register
  logic [3:0] instruction_shift_q;
  logic [3:0] instruction_q;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      instruction_shift_q <= '0;
      instruction_q <= IDCODE;
    end else begin
      case (state_q)
        TEST_LOGIC_RESET: instruction_q <= IDCODE;
        CAPTURE_IR:       instruction_shift_q <= 4'b0001;
        SHIFT_IR:         instruction_shift_q <= {tdi, instruction_shift_q[3:1]};
        UPDATE_IR:        instruction_q <= instruction_shift_q;
        default: ;
      endcase
    end
  end

  // data registers share one shift register, entered at the selected length
  logic [31:0] data_shift_q;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      data_shift_q <= '0;
    end else if (state_q == CAPTURE_DR) begin
      case (instruction_q)
        IDCODE:      data_shift_q <= IDCODE_VALUE;
        BIST_STATUS: data_shift_q <= {19'd0, status_shown};
        default:     data_shift_q <= '0;
      endcase
    end else if (state_q == SHIFT_DR) begin
      case (instruction_q)
        IDCODE:       data_shift_q <= {tdi, data_shift_q[31:1]};
        BIST_STATUS:  data_shift_q[15:0] <= {tdi, data_shift_q[15:1]};
        BIST_CONTROL: data_shift_q[1:0] <= {tdi, data_shift_q[1]};
        default:      data_shift_q[0] <= tdi;
      endcase
    end
  end

  // bist requests
  logic start_toggle_q;
  logic abort_toggle_q;
  logic control_update;

  assign control_update = state_q == UPDATE_DR && instruction_q == BIST_CONTROL;

  always_ff @(posedge tck or negedge rst_n) begin
    if (!rst_n) begin
      start_toggle_q <= 1'b0;
      abort_toggle_q <= 1'b0;
    end else if (control_update) begin
      if (data_shift_q[0] && start_toggle_q == start_acknowledge_sync) begin
        start_toggle_q <= !start_toggle_q;
      end
      if (data_shift_q[1] && abort_toggle_q == abort_acknowledge_sync) begin
        abort_toggle_q <= !abort_toggle_q;
      end
    end
  end

  assign bist_start_toggle = start_toggle_q;
  assign bist_abort_toggle = abort_toggle_q;

  // test data out
  logic tdo_q;

  always_ff @(negedge tck or negedge rst_n) begin
    if (!rst_n) begin
      tdo_q <= 1'b0;
    end else if (state_q == SHIFT_IR) begin
      tdo_q <= instruction_shift_q[0];
    end else if (state_q == SHIFT_DR) begin
      tdo_q <= data_shift_q[0];
    end else begin
      tdo_q <= 1'b0;
    end
  end

  assign tdo = tdo_q;

endmodule
