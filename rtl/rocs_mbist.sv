module rocs_mbist (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic         start_toggle,
    input  logic         abort_toggle,
    output logic         start_acknowledge,
    output logic         abort_acknowledge,
    output logic         bist_hold,
    output logic         bist_enable,
    output logic         running,
    output logic         done,
    output logic         pass,
    output logic [9:0]   fail,
    output logic         target_file_bist_men,
    output logic         target_file_bist_wen,
    output logic         target_file_bist_ren,
    output logic [9:0]   target_file_bist_addr,
    output logic [63:0]  target_file_bist_din,
    input  logic [63:0]  target_lo_dout,
    input  logic [63:0]  target_hi_dout,
    output logic         plan_bist_men,
    output logic         plan_bist_wen,
    output logic         plan_bist_ren,
    output logic [8:0]   plan_bist_addr,
    output logic [31:0]  plan_bist_din,
    input  logic [31:0]  plan0_dout,
    input  logic [31:0]  plan1_dout,
    output logic         reply_buffer_bist_men,
    output logic         reply_buffer_bist_wen,
    output logic         reply_buffer_bist_ren,
    output logic [7:0]   reply_buffer_bist_addr,
    output logic [31:0]  reply_buffer_bist_din,
    input  logic [159:0] reply_buffer_dout,
    input  logic [4:0]   reply_buffer_present,
    output logic         delay_line_bist_a_men,
    output logic         delay_line_bist_a_wen,
    output logic [7:0]   delay_line_bist_a_addr,
    output logic [31:0]  delay_line_bist_a_din,
    output logic         delay_line_bist_b_men,
    output logic         delay_line_bist_b_ren,
    output logic [7:0]   delay_line_bist_b_addr,
    input  logic [31:0]  delay_line_dout,
    output logic         report_queue_bist_a_men,
    output logic         report_queue_bist_a_wen,
    output logic [8:0]   report_queue_bist_a_addr,
    output logic [31:0]  report_queue_bist_a_din,
    output logic         report_queue_bist_b_men,
    output logic         report_queue_bist_b_ren,
    output logic [8:0]   report_queue_bist_b_addr,
    input  logic [31:0]  report_queue_dout
);

  localparam logic [2:0] IDLE = 3'd0;
  localparam logic [2:0] HOLD = 3'd1;
  localparam logic [2:0] MARCH = 3'd2;
  localparam logic [2:0] FLUSH = 3'd3;
  localparam logic [2:0] GUARD = 3'd4;
  localparam logic [2:0] RELEASE = 3'd5;
  localparam logic [2:0] FINISH = 3'd6;

  // requests from the test access port
  logic start_sync;
  logic abort_sync;
  logic start_seen_q;
  logic abort_seen_q;
  logic active_q;
  logic abort_pending_q;
  logic [2:0] phase_q;
  logic finish;

  rocs_sync u_start_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (start_toggle),
      .q    (start_sync)
  );

  rocs_sync u_abort_sync (
      .clk  (clk),
      .rst_n(rst_n),
      .d    (abort_toggle),
      .q    (abort_sync)
  );

  assign finish = phase_q == FINISH;

  // these stay on the free clock because they open the gate
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      start_seen_q <= 1'b0;
      abort_seen_q <= 1'b0;
      active_q <= 1'b0;
      abort_pending_q <= 1'b0;
    end else begin
      start_seen_q <= start_sync;
      abort_seen_q <= abort_sync;
      active_q <= (start_sync != start_seen_q) || (active_q && !finish);
      abort_pending_q <= active_q && !finish && (abort_pending_q || abort_sync != abort_seen_q);
    end
  end

  assign start_acknowledge = start_seen_q;
  assign abort_acknowledge = abort_seen_q;

  // engine clock
  // the gate is also open in reset. a reset that is low from power-up has no falling edge, so
  // simulation clears the engine, bist_hold included, only at a gated clock edge
  logic engine_enable;
  logic engine_clk;

  assign engine_enable = active_q || !rst_n;

  rocs_clock_gate u_clock_gate (
      .clk        (clk),
      .enable     (engine_enable),
      .test_enable(scan_enable),
      .gated_clk  (engine_clk)
  );

  // march sequence
  (* keep *) logic bist_enable_q;
  logic       bist_hold_q;
  logic       running_q;
  logic       done_q;
  logic       pass_q;
  logic       aborted_q;
  logic [3:0] wait_count_q;
  logic [2:0] element_q;
  logic       operation_q;
  logic [9:0] address_q;
  logic       access_write_q;
  logic       access_read_q;
  logic       access_data_q;
  logic [9:0] access_address_q;
  logic       two_operations;
  logic       downward;
  logic       last_address;
  logic       step_write;

  assign two_operations = element_q != 3'd0 && element_q != 3'd5;
  assign downward = element_q == 3'd3 || element_q == 3'd4;
  assign last_address = downward ? address_q == 10'd0 : address_q == 10'd1023;
  assign step_write = element_q == 3'd0 || (two_operations && operation_q);

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      phase_q <= IDLE;
      bist_hold_q <= 1'b0;
      bist_enable_q <= 1'b0;
      running_q <= 1'b0;
      done_q <= 1'b0;
      pass_q <= 1'b0;
      aborted_q <= 1'b0;
      wait_count_q <= '0;
      element_q <= '0;
      operation_q <= 1'b0;
      address_q <= '0;
      access_write_q <= 1'b0;
      access_read_q <= 1'b0;
      access_data_q <= 1'b0;
      access_address_q <= '0;
    end else begin
      case (phase_q)
        IDLE: begin
          if (active_q) begin
            bist_hold_q <= 1'b1;
            running_q <= 1'b1;
            done_q <= 1'b0;
            pass_q <= 1'b0;
            aborted_q <= 1'b0;
            wait_count_q <= '0;
            phase_q <= HOLD;
          end
        end

        HOLD: begin
          wait_count_q <= wait_count_q + 4'd1;
          if (abort_pending_q) begin
            aborted_q <= 1'b1;
            wait_count_q <= '0;
            phase_q <= RELEASE;
          end else if (wait_count_q == 4'd15) begin
            bist_enable_q <= 1'b1;
            element_q <= '0;
            operation_q <= 1'b0;
            address_q <= '0;
            phase_q <= MARCH;
          end
        end

        MARCH: begin
          if (abort_pending_q) begin
            aborted_q <= 1'b1;
            access_write_q <= 1'b0;
            access_read_q <= 1'b0;
            phase_q <= GUARD;
          end else begin
            access_write_q <= step_write;
            access_read_q <= !step_write;
            access_data_q <= step_write ? element_q[0] : !element_q[0];
            access_address_q <= address_q;
            if (two_operations && !operation_q) begin
              operation_q <= 1'b1;
            end else begin
              operation_q <= 1'b0;
              if (last_address) begin
                element_q <= element_q + 3'd1;
                address_q <= (element_q == 3'd2 || element_q == 3'd3) ? 10'd1023 : 10'd0;
                if (element_q == 3'd5) begin
                  phase_q <= FLUSH;
                end
              end else if (downward) begin
                address_q <= address_q - 10'd1;
              end else begin
                address_q <= address_q + 10'd1;
              end
            end
          end
        end

        // every macro enable must be low in the cycle before and after a bist_en change
        FLUSH: begin
          access_write_q <= 1'b0;
          access_read_q <= 1'b0;
          phase_q <= GUARD;
        end

        GUARD: begin
          bist_enable_q <= 1'b0;
          wait_count_q <= '0;
          phase_q <= RELEASE;
        end

        RELEASE: begin
          wait_count_q <= wait_count_q + 4'd1;
          if (wait_count_q == 4'd15) begin
            bist_hold_q <= 1'b0;
            phase_q <= FINISH;
          end
        end

        default: begin
          running_q <= 1'b0;
          done_q <= 1'b1;
          pass_q <= !aborted_q && fail == 10'd0;
          phase_q <= IDLE;
        end
      endcase
    end
  end

  assign bist_hold = bist_hold_q;
  assign bist_enable = bist_enable_q;
  assign running = running_q;
  assign done = done_q;
  assign pass = pass_q;

  // macro controls by depth
  logic medium_access;
  logic small_access;

  assign medium_access = !access_address_q[9];
  assign small_access = access_address_q[9:8] == 2'd0;

  assign target_file_bist_men = access_write_q || access_read_q;
  assign target_file_bist_wen = access_write_q;
  assign target_file_bist_ren = access_read_q;
  assign target_file_bist_addr = access_address_q;
  assign target_file_bist_din = {64{access_data_q}};

  assign plan_bist_men = (access_write_q || access_read_q) && medium_access;
  assign plan_bist_wen = access_write_q;
  assign plan_bist_ren = access_read_q;
  assign plan_bist_addr = access_address_q[8:0];
  assign plan_bist_din = {32{access_data_q}};

  assign reply_buffer_bist_men = (access_write_q || access_read_q) && small_access;
  assign reply_buffer_bist_wen = access_write_q;
  assign reply_buffer_bist_ren = access_read_q;
  assign reply_buffer_bist_addr = access_address_q[7:0];
  assign reply_buffer_bist_din = {32{access_data_q}};

  assign delay_line_bist_a_men = access_write_q && small_access;
  assign delay_line_bist_a_wen = access_write_q;
  assign delay_line_bist_a_addr = access_address_q[7:0];
  assign delay_line_bist_a_din = {32{access_data_q}};
  assign delay_line_bist_b_men = access_read_q && small_access;
  assign delay_line_bist_b_ren = access_read_q;
  assign delay_line_bist_b_addr = access_address_q[7:0];

  assign report_queue_bist_a_men = access_write_q && medium_access;
  assign report_queue_bist_a_wen = access_write_q;
  assign report_queue_bist_a_addr = access_address_q[8:0];
  assign report_queue_bist_a_din = {32{access_data_q}};
  assign report_queue_bist_b_men = access_read_q && medium_access;
  assign report_queue_bist_b_ren = access_read_q;
  assign report_queue_bist_b_addr = access_address_q[8:0];

  // read compare
  // macro outputs are registered every cycle with no enable, because DOUT arrives late
  logic         large_sampled_q;
  logic         medium_sampled_q;
  logic         small_sampled_q;
  logic         expected_sampled_q;
  logic         large_compare_q;
  logic         medium_compare_q;
  logic         small_compare_q;
  logic         expected_compare_q;
  logic [63:0]  target_lo_q;
  logic [63:0]  target_hi_q;
  logic [31:0]  plan0_q;
  logic [31:0]  plan1_q;
  logic [159:0] reply_buffer_q;
  logic [31:0]  delay_line_q;
  logic [31:0]  report_queue_q;
  logic [9:0]   fail_q;
  logic [4:0]   reply_buffer_mismatch;

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      large_sampled_q <= 1'b0;
      medium_sampled_q <= 1'b0;
      small_sampled_q <= 1'b0;
      expected_sampled_q <= 1'b0;
      large_compare_q <= 1'b0;
      medium_compare_q <= 1'b0;
      small_compare_q <= 1'b0;
      expected_compare_q <= 1'b0;
      target_lo_q <= '0;
      target_hi_q <= '0;
      plan0_q <= '0;
      plan1_q <= '0;
      reply_buffer_q <= '0;
      delay_line_q <= '0;
      report_queue_q <= '0;
    end else begin
      large_sampled_q <= access_read_q;
      medium_sampled_q <= access_read_q && medium_access;
      small_sampled_q <= access_read_q && small_access;
      expected_sampled_q <= access_data_q;

      large_compare_q <= large_sampled_q;
      medium_compare_q <= medium_sampled_q;
      small_compare_q <= small_sampled_q;
      expected_compare_q <= expected_sampled_q;
      target_lo_q <= target_lo_dout;
      target_hi_q <= target_hi_dout;
      plan0_q <= plan0_dout;
      plan1_q <= plan1_dout;
      reply_buffer_q <= reply_buffer_dout;
      delay_line_q <= delay_line_dout;
      report_queue_q <= report_queue_dout;
    end
  end

  always_comb begin
    for (int buffer = 0; buffer < 5; buffer++) begin
      reply_buffer_mismatch[buffer] = reply_buffer_present[buffer]
                                      && reply_buffer_q[32*buffer +: 32] != {32{expected_compare_q}};
    end
  end

  always_ff @(posedge engine_clk or negedge rst_n) begin
    if (!rst_n) begin
      fail_q <= '0;
    end else if (phase_q == IDLE) begin
      if (active_q) begin
        fail_q <= '0;
      end
    end else begin
      if (large_compare_q) begin
        fail_q[0] <= fail_q[0] || target_lo_q != {64{expected_compare_q}};
        fail_q[1] <= fail_q[1] || target_hi_q != {64{expected_compare_q}};
      end
      if (medium_compare_q) begin
        fail_q[2] <= fail_q[2] || plan0_q != {32{expected_compare_q}};
        fail_q[3] <= fail_q[3] || plan1_q != {32{expected_compare_q}};
        fail_q[9] <= fail_q[9] || report_queue_q != {32{expected_compare_q}};
      end
      if (small_compare_q) begin
        fail_q[4] <= fail_q[4] || reply_buffer_mismatch[0];
        fail_q[5] <= fail_q[5] || reply_buffer_mismatch[1];
        fail_q[6] <= fail_q[6] || reply_buffer_mismatch[2];
        fail_q[7] <= fail_q[7] || reply_buffer_mismatch[3] || reply_buffer_mismatch[4];
        fail_q[8] <= fail_q[8] || delay_line_q != {32{expected_compare_q}};
      end
    end
  end

  assign fail = fail_q;

endmodule
