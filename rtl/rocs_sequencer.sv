module rocs_sequencer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        tx_rst_n,
    input  logic        tx_stop_n,
    input  logic        sequencer_enable,
    input  logic [15:0] period_samples,
    input  logic [21:0] uplink_fields,
    input  logic        plan_start,
    input  logic        plan_ready,
    input  logic [4:0]  plan_period_count,
    input  logic [79:0] plan_entry_counts,
    output logic        exec_select,
    output logic        fill_free,
    output logic        pr_men,
    output logic        pr_ren,
    output logic [8:0]  pr_addr,
    input  logic [31:0] pr_dout0,
    input  logic [31:0] pr_dout1,
    input  logic        sample_valid,
    // not used, because the phase counter gives every time needed here
    // verilator lint_off UNUSEDSIGNAL
    input  logic [31:0] sample_time,
    // verilator lint_on UNUSEDSIGNAL
    output logic        seq_read_valid,
    output logic [9:0]  seq_read_index,
    input  logic        seq_read_ready,
    input  logic [23:0] seq_read_address,
    output logic        tx_clk,
    output logic [3:0]  tx_data,
    input  logic [4:0]  claim_valid,
    input  logic        match_valid,
    input  logic [2:0]  match_decoder,
    input  logic [23:0] match_address,
    output logic        match_ready,
    output logic        match_found,
    output logic [9:0]  match_index
);

  localparam logic [1:0] READ_NONE = 2'd0;
  localparam logic [1:0] READ_NEXT = 2'd1;
  localparam logic [1:0] READ_FIRST = 2'd2;
  localparam logic [1:0] READ_SEARCH = 2'd3;

  localparam logic [1:0] ADDRESS_EMPTY = 2'd0;
  localparam logic [1:0] ADDRESS_READING = 2'd1;
  localparam logic [1:0] ADDRESS_FULL = 2'd2;

  localparam logic [8:0] LAST_TICK = 9'd394;
  localparam logic [23:0] CRC_GENERATOR = 24'hFFF409;

  // period grid
  logic [15:0] next_phase_q;
  logic [15:0] last_phase_q;
  logic        boundary;
  logic        phase_clk;

  assign boundary = sample_valid && next_phase_q == 16'd0;

  rocs_clock_gate u_phase_clock_gate (
      .clk        (clk),
      .enable     (sample_valid || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (phase_clk)
  );

  always_ff @(posedge phase_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_phase_q <= '0;
      last_phase_q <= '0;
    end else begin
      last_phase_q <= next_phase_q;
      if (next_phase_q >= period_samples - 16'd1) begin
        next_phase_q <= '0;
      end else begin
        next_phase_q <= next_phase_q + 16'd1;
      end
    end
  end

  // fill side of the ping-pong
  // the packer holds the counts of a completed plan until its next plan_start, which cannot
  // come before the swap, so they are taken at the swap and not stored twice
  logic        filling_q;
  logic        waiting_q;
  logic        running_q;
  logic        search_busy;
  logic        swap;

  // claim searches still read the executing plan, so the swap waits for them.
  // the first entry of a plan is read ahead in the 5 cycles after its swap, and samples come
  // 4 to 6 cycles apart, so the swap also waits from the cycle in which the last sample of a
  // period arrives until the boundary sample has arrived; the plan then opens at the boundary
  // after it, with its first entry read
  logic        boundary_near;

  assign boundary_near = next_phase_q == 16'd0
                         || (sample_valid && next_phase_q >= period_samples - 16'd1);
  assign swap = waiting_q && !running_q && sequencer_enable && !search_busy && !boundary_near;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      filling_q <= 1'b0;
      waiting_q <= 1'b0;
    end else begin
      if (plan_ready) begin
        filling_q <= 1'b0;
        waiting_q <= 1'b1;
      end else begin
        if (plan_start) begin
          filling_q <= 1'b1;
        end
        if (swap) begin
          waiting_q <= 1'b0;
        end
      end
    end
  end

  assign fill_free = !filling_q && !waiting_q;

  // executing plan and open period
  logic        exec_select_q;
  logic [79:0] exec_counts_q;
  logic [4:0]  periods_left_q;
  logic        open_next;
  logic        open_valid_q;
  logic [3:0]  open_period_q;
  logic [4:0]  open_count_q;
  logic        generation_q;
  logic        counts_clk;
  logic        open_clk;

  assign open_next = boundary && running_q && periods_left_q != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_select_q <= 1'b0;
      running_q <= 1'b0;
      open_valid_q <= 1'b0;
      generation_q <= 1'b0;
    end else begin
      if (swap) begin
        exec_select_q <= !exec_select_q;
        running_q <= 1'b1;
      end else if (boundary && !open_next) begin
        running_q <= 1'b0;
      end

      if (boundary) begin
        generation_q <= !generation_q;
        open_valid_q <= open_next;
      end
    end
  end

  rocs_clock_gate u_counts_clock_gate (
      .clk        (clk),
      .enable     (swap || open_next || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (counts_clk)
  );

  always_ff @(posedge counts_clk or negedge rst_n) begin
    if (!rst_n) begin
      exec_counts_q <= '0;
      periods_left_q <= '0;
    end else if (swap) begin
      exec_counts_q <= plan_entry_counts;
      periods_left_q <= plan_period_count;
    end else begin
      exec_counts_q <= {5'd0, exec_counts_q[79:5]};
      periods_left_q <= periods_left_q - 5'd1;
    end
  end

  rocs_clock_gate u_open_clock_gate (
      .clk        (clk),
      .enable     (open_next || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (open_clk)
  );

  always_ff @(posedge open_clk or negedge rst_n) begin
    if (!rst_n) begin
      open_period_q <= '0;
      open_count_q <= '0;
    end else begin
      open_period_q <= open_valid_q ? open_period_q + 4'd1 : 4'd0;
      open_count_q <= exec_counts_q[4:0];
    end
  end

  assign exec_select = exec_select_q;

  // plan read port
  logic        next_fetch_q;
  logic [3:0]  next_entry_q;
  logic        first_valid_q;
  logic        first_wanted;
  logic        search_request;
  logic [8:0]  search_address;
  logic        grant_next;
  logic        grant_first;
  logic        grant_search;
  logic [1:0]  read_kind;
  logic [8:0]  read_address;

  assign grant_next = next_fetch_q;
  assign grant_first = !next_fetch_q && first_wanted;
  assign grant_search = !next_fetch_q && !first_wanted && search_request;

  always_comb begin
    if (grant_next) begin
      read_kind = READ_NEXT;
      read_address = {open_period_q, next_entry_q, 1'b0};
    end else if (grant_first) begin
      read_kind = READ_FIRST;
      read_address = {open_valid_q ? open_period_q + 4'd1 : 4'd0, 4'd0, 1'b0};
    end else begin
      read_kind = grant_search ? READ_SEARCH : READ_NONE;
      read_address = search_address;
    end
  end

  // read tags follow the macro access
  // both plan outputs are registered before the select, because DOUT arrives late in the cycle
  logic        read_men_q;
  logic [8:0]  read_address_q;
  logic [1:0]  issue_kind_q;
  logic        issue_generation_q;
  logic [1:0]  access_kind_q;
  logic        access_generation_q;
  logic [1:0]  result_kind_q;
  logic        result_generation_q;
  logic [31:0] dout0_q;
  logic [31:0] dout1_q;
  logic        dout_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      read_men_q <= 1'b0;
      read_address_q <= '0;
      issue_kind_q <= READ_NONE;
      issue_generation_q <= 1'b0;
      access_kind_q <= READ_NONE;
      access_generation_q <= 1'b0;
      result_kind_q <= READ_NONE;
      result_generation_q <= 1'b0;
    end else begin
      read_men_q <= read_kind != READ_NONE;
      read_address_q <= read_address;
      issue_kind_q <= read_kind;
      issue_generation_q <= generation_q;
      access_kind_q <= issue_kind_q;
      access_generation_q <= issue_generation_q;
      result_kind_q <= access_kind_q;
      result_generation_q <= access_generation_q;
    end
  end

  // taken only for a read result, the one cycle that uses them
  rocs_clock_gate u_dout_clock_gate (
      .clk        (clk),
      .enable     (access_kind_q != READ_NONE || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (dout_clk)
  );

  always_ff @(posedge dout_clk or negedge rst_n) begin
    if (!rst_n) begin
      dout0_q <= '0;
      dout1_q <= '0;
    end else begin
      dout0_q <= pr_dout0;
      dout1_q <= pr_dout1;
    end
  end

  assign pr_men = read_men_q;
  assign pr_ren = read_men_q;
  assign pr_addr = read_address_q;

  // the executing macro does not change while a used read is in flight
  logic [31:0] result_data;

  assign result_data = exec_select_q ? dout1_q : dout0_q;

  // first entry of the coming period
  // it is read ahead so that a slot at the period start is not late
  logic [15:0] first_slot_q;
  logic        first_uf5_q;
  logic        first_long_q;
  logic [9:0]  first_index_q;

  assign first_wanted = running_q
                        && periods_left_q != 5'd0
                        && exec_counts_q[4:0] != 5'd0
                        && !first_valid_q
                        && issue_kind_q != READ_FIRST
                        && access_kind_q != READ_FIRST
                        && result_kind_q != READ_FIRST;

  logic        first_result;
  logic        first_clk;

  assign first_result = result_kind_q == READ_FIRST && result_generation_q == generation_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      first_valid_q <= 1'b0;
    end else if (boundary) begin
      first_valid_q <= 1'b0;
    end else if (first_result) begin
      first_valid_q <= 1'b1;
    end
  end

  rocs_clock_gate u_first_clock_gate (
      .clk        (clk),
      .enable     ((first_result && !boundary) || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (first_clk)
  );

  always_ff @(posedge first_clk or negedge rst_n) begin
    if (!rst_n) begin
      first_slot_q <= '0;
      first_uf5_q <= 1'b0;
      first_long_q <= 1'b0;
      first_index_q <= '0;
    end else begin
      first_slot_q <= result_data[31:16];
      first_uf5_q <= result_data[14];
      first_long_q <= result_data[13];
      first_index_q <= result_data[9:0];
    end
  end

  // next entry to transmit
  logic        next_valid_q;
  logic [15:0] next_slot_q;
  logic        next_uf5_q;
  logic        next_long_q;
  logic [9:0]  next_index_q;
  logic        uplink_pending_q;
  logic        fold_pending_q;
  logic [1:0]  address_state_q;
  logic        address_discard_q;
  logic [5:0]  crc_count_q;
  logic        trigger;

  assign trigger = next_valid_q
                   && !boundary
                   && !uplink_pending_q
                   && !fold_pending_q
                   && crc_count_q == 6'd0
                   && last_phase_q >= next_slot_q;

  logic        next_result;
  logic        next_clk;

  assign next_result = result_kind_q == READ_NEXT && result_generation_q == generation_q;

  rocs_clock_gate u_next_clock_gate (
      .clk        (clk),
      .enable     (boundary || next_result || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (next_clk)
  );

  always_ff @(posedge next_clk or negedge rst_n) begin
    if (!rst_n) begin
      next_slot_q <= '0;
      next_uf5_q <= 1'b0;
      next_long_q <= 1'b0;
      next_index_q <= '0;
    end else if (boundary) begin
      next_slot_q <= first_slot_q;
      next_uf5_q <= first_uf5_q;
      next_long_q <= first_long_q;
      next_index_q <= first_index_q;
    end else begin
      next_slot_q <= result_data[31:16];
      next_uf5_q <= result_data[14];
      next_long_q <= result_data[13];
      next_index_q <= result_data[9:0];
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      next_valid_q <= 1'b0;
      next_fetch_q <= 1'b0;
      next_entry_q <= '0;
    end else if (boundary) begin
      next_valid_q <= open_next && first_valid_q;
      next_fetch_q <= open_next && exec_counts_q[4:0] != 5'd0 && !first_valid_q;
      next_entry_q <= '0;
    end else begin
      if (trigger) begin
        next_valid_q <= 1'b0;
        if ({1'b0, next_entry_q} + 5'd1 < open_count_q) begin
          next_entry_q <= next_entry_q + 4'd1;
          next_fetch_q <= 1'b1;
        end
      end else if (grant_next) begin
        next_fetch_q <= 1'b0;
      end

      if (next_result) begin
        next_valid_q <= 1'b1;
      end
    end
  end

  // target address reads
  // the uplink read takes the port first, because a match request can wait. when a match read
  // holds the port at a slot, the interrogation starts anyway and its address is read after
  logic        seq_read_valid_q;
  logic [9:0]  seq_read_index_q;
  logic        seq_read_match_q;
  logic        address_request;
  logic [9:0]  address_index;
  logic        address_grant;
  logic        uplink_read;
  logic [9:0]  pending_index_q;

  assign uplink_read = address_state_q == ADDRESS_EMPTY
                       && (fold_pending_q || next_valid_q)
                       && !boundary
                       && !seq_read_valid_q;
  logic        index_clk;

  assign address_grant = address_request && !uplink_read && !seq_read_valid_q;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_read_valid_q <= 1'b0;
    end else if (uplink_read || address_grant) begin
      seq_read_valid_q <= 1'b1;
    end else if (seq_read_ready) begin
      seq_read_valid_q <= 1'b0;
    end
  end

  rocs_clock_gate u_index_clock_gate (
      .clk        (clk),
      .enable     (uplink_read || address_grant || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (index_clk)
  );

  always_ff @(posedge index_clk or negedge rst_n) begin
    if (!rst_n) begin
      seq_read_index_q <= '0;
      seq_read_match_q <= 1'b0;
    end else if (uplink_read) begin
      seq_read_index_q <= fold_pending_q ? pending_index_q : next_index_q;
      seq_read_match_q <= 1'b0;
    end else begin
      seq_read_index_q <= address_index;
      seq_read_match_q <= 1'b1;
    end
  end

  assign seq_read_valid = seq_read_valid_q;
  assign seq_read_index = seq_read_index_q;

  // uplink address register
  // the register belongs to the next entry until its trigger, then to the interrogation until
  // the fold. a boundary drops an address that no interrogation has taken
  logic [23:0] address_q;
  logic        fold;
  logic        address_stale;
  logic        address_arrival;
  logic        address_clk;

  assign fold = fold_pending_q && !uplink_pending_q && crc_count_q == 6'd0 && address_state_q == ADDRESS_FULL;
  assign address_stale = boundary && !fold_pending_q;

  // an uplink read starts only from the empty state, so it never meets an arrival
  assign address_arrival = address_state_q == ADDRESS_READING && seq_read_ready && !seq_read_match_q;

  rocs_clock_gate u_address_clock_gate (
      .clk        (clk),
      .enable     (address_arrival || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (address_clk)
  );

  always_ff @(posedge address_clk or negedge rst_n) begin
    if (!rst_n) begin
      address_q <= '0;
    end else begin
      address_q <= seq_read_address;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      address_state_q <= ADDRESS_EMPTY;
      address_discard_q <= 1'b0;
      fold_pending_q <= 1'b0;
    end else begin
      if (uplink_read) begin
        address_state_q <= ADDRESS_READING;
      end else if (address_arrival) begin
        address_state_q <= (address_discard_q || address_stale) ? ADDRESS_EMPTY : ADDRESS_FULL;
        address_discard_q <= 1'b0;
      end else if (fold) begin
        address_state_q <= ADDRESS_EMPTY;
      end else if (address_stale) begin
        if (address_state_q == ADDRESS_FULL) begin
          address_state_q <= ADDRESS_EMPTY;
        end
        if (address_state_q == ADDRESS_READING) begin
          address_discard_q <= 1'b1;
        end
      end

      if (trigger) begin
        fold_pending_q <= 1'b1;
      end else if (fold) begin
        fold_pending_q <= 1'b0;
      end
    end
  end

  // window match
  rocs_sequencer_windows u_windows (
      .clk             (clk),
      .rst_n           (rst_n),
      .scan_enable     (scan_enable),
      .boundary        (boundary),
      .phase           (last_phase_q),
      .open_valid      (open_valid_q),
      .open_period     (open_period_q),
      .open_count      (open_count_q),
      .claim_valid     (claim_valid),
      .busy            (search_busy),
      .search_request  (search_request),
      .search_address  (search_address),
      .search_grant    (grant_search),
      .search_result   (result_kind_q == READ_SEARCH),
      .result_data     (result_data),
      .address_request (address_request),
      .address_index   (address_index),
      .address_grant   (address_grant),
      .address_ready   (seq_read_ready && seq_read_match_q),
      .target_address  (seq_read_address),
      .match_valid     (match_valid),
      .match_decoder   (match_decoder),
      .match_address   (match_address),
      .match_ready     (match_ready),
      .match_found     (match_found),
      .match_index     (match_index)
  );

  // transmit clock divider
  // a stop holds the divider in its reset state but lets a high phase already begun run its two
  // cycles. tx_rst_n follows one edge after the stop, by which time tx_clk is low
  logic [2:0] tx_divider;
  logic       tx_clk_q;
  logic       tx_update;

  always_ff @(posedge clk or negedge tx_rst_n) begin
    if (!tx_rst_n) begin
      tx_divider <= 3'd4;
      tx_clk_q <= 1'b0;
    end else if (tx_stop_n || tx_divider != 3'd4) begin
      if (tx_divider == 3'd4) begin
        tx_divider <= 3'd0;
      end else begin
        tx_divider <= tx_divider + 3'd1;
      end
      tx_clk_q <= tx_divider == 3'd4 || tx_divider == 3'd0;
    end
  end

  assign tx_update = tx_divider == 3'd1;
  assign tx_clk = tx_clk_q;

  // uplink request
  logic        pending_uf5_q;
  logic        pending_long_q;
  logic        tx_active_q;
  logic [8:0]  tx_tick_q;
  logic        consume;
  logic        pending_clk;

  assign consume = tx_update && uplink_pending_q && (!tx_active_q || tx_tick_q == LAST_TICK);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      uplink_pending_q <= 1'b0;
    end else if (trigger) begin
      uplink_pending_q <= 1'b1;
    end else if (consume) begin
      uplink_pending_q <= 1'b0;
    end
  end

  rocs_clock_gate u_pending_clock_gate (
      .clk        (clk),
      .enable     (trigger || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (pending_clk)
  );

  always_ff @(posedge pending_clk or negedge rst_n) begin
    if (!rst_n) begin
      pending_uf5_q <= 1'b0;
      pending_long_q <= 1'b0;
      pending_index_q <= '0;
    end else begin
      pending_uf5_q <= next_uf5_q;
      pending_long_q <= next_long_q;
      pending_index_q <= next_index_q;
    end
  end

  // uplink waveform
  logic [55:0] message_q;
  logic [23:0] crc_next;
  logic [2:0]  chip_step_q;
  logic [3:0]  tx_data_q;
  logic [3:0]  tx_data_d;
  logic [8:0]  tick_next;
  logic        chip_edge;
  logic [31:0] data_field;

  assign tick_next = tx_tick_q + 9'd1;
  assign chip_edge = tx_update
                     && tx_active_q
                     && tx_tick_q != LAST_TICK
                     && (tick_next == 9'd105
                         || (tick_next > 9'd105 && tick_next <= 9'd380 && chip_step_q == 3'd4));

  assign data_field = {pending_uf5_q ? 5'd5 : 5'd4,
                       uplink_fields[2:0],
                       pending_long_q ? 5'd16 : 5'd0,
                       uplink_fields[5:3],
                       uplink_fields[21:6]};

  // the parity field of the message doubles as the crc register
  assign crc_next = {message_q[22:0], 1'b0} ^ ({24{message_q[55] ^ message_q[23]}} & CRC_GENERATOR);

  // the uplink folds in the upper half of the address times the generator, not the address.
  // replies keep the plain address
  function automatic logic [23:0] uplink_address(input logic [23:0] address);
    logic [47:0] product;
    product = {address, 24'd0};
    for (int shift = 0; shift < 24; shift++) begin
      if (CRC_GENERATOR[shift]) begin
        product = product ^ (48'(address) << shift);
      end
    end
    return product[47:24];
  endfunction

  always_comb begin
    tx_data_d = tx_data_q;
    if (tx_update) begin
      if (consume) begin
        tx_data_d = 4'b1001;
      end else if (tx_active_q && tx_tick_q != LAST_TICK) begin
        tx_data_d[3] = 1'b1;
        tx_data_d[2] = tick_next >= 9'd40 && tick_next < 9'd56;
        tx_data_d[1] = tx_data_q[1] ^ (tick_next == 9'd95) ^ (chip_edge && message_q[55]);
        tx_data_d[0] = tick_next < 9'd16 || (tick_next >= 9'd40 && tick_next < 9'd56) || tick_next >= 9'd70;
      end else begin
        tx_data_d = 4'b0000;
      end
    end
  end

  logic        tick_clk;
  logic        message_clk;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_data_q <= 4'b0000;
      crc_count_q <= '0;
    end else begin
      tx_data_q <= tx_data_d;

      // the transmitter port constraints rely on tx_data moving only where tx_clk falls
      if (tx_data_d != tx_data_q) begin
        assert (tx_update);
      end

      // the address read is bounded by the target-file port schedule and must be folded in
      // before the first chip leaves
      if (chip_edge && !uplink_pending_q) begin
        assert (!fold_pending_q);
      end

      if (consume) begin
        crc_count_q <= 6'd32;
      end else if (crc_count_q != 6'd0) begin
        crc_count_q <= crc_count_q - 6'd1;
      end
    end
  end

  rocs_clock_gate u_tick_clock_gate (
      .clk        (clk),
      .enable     (consume || (tx_update && tx_active_q) || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (tick_clk)
  );

  always_ff @(posedge tick_clk or negedge rst_n) begin
    if (!rst_n) begin
      tx_active_q <= 1'b0;
      tx_tick_q <= '0;
      chip_step_q <= '0;
    end else if (consume) begin
      tx_active_q <= 1'b1;
      tx_tick_q <= '0;
    end else begin
      if (tx_tick_q == LAST_TICK) begin
        tx_active_q <= 1'b0;
      end else begin
        tx_tick_q <= tick_next;
      end
      if (tick_next == 9'd105 || chip_step_q == 3'd4) begin
        chip_step_q <= 3'd0;
      end else begin
        chip_step_q <= chip_step_q + 3'd1;
      end
    end
  end

  // rotating the data field through the crc leaves it in place after 32 steps
  rocs_clock_gate u_message_clock_gate (
      .clk        (clk),
      .enable     (consume || crc_count_q != 6'd0 || fold || chip_edge || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (message_clk)
  );

  always_ff @(posedge message_clk or negedge rst_n) begin
    if (!rst_n) begin
      message_q <= '0;
    end else if (consume) begin
      message_q <= {data_field, 24'd0};
    end else if (crc_count_q != 6'd0) begin
      message_q <= {message_q[54:24], message_q[55], crc_next};
    end else if (fold) begin
      message_q[23:0] <= message_q[23:0] ^ uplink_address(address_q);
    end else begin
      message_q <= {message_q[54:0], 1'b0};
    end
  end

  assign tx_data = tx_data_q;

endmodule
