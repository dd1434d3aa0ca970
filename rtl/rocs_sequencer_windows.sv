module rocs_sequencer_windows (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        boundary,
    input  logic [15:0] phase,
    input  logic        open_valid,
    input  logic [3:0]  open_period,
    input  logic [4:0]  open_count,
    input  logic [4:0]  claim_valid,
    output logic        busy,
    output logic        search_request,
    output logic [8:0]  search_address,
    input  logic        search_grant,
    input  logic        search_result,
    input  logic [31:0] result_data,
    output logic        address_request,
    output logic [9:0]  address_index,
    input  logic        address_grant,
    input  logic        address_ready,
    input  logic [23:0] target_address,
    input  logic        match_valid,
    input  logic [2:0]  match_decoder,
    input  logic [23:0] match_address,
    output logic        match_ready,
    output logic        match_found,
    output logic [9:0]  match_index
);

  localparam logic [15:0] PREAMBLE_SAMPLES = 16'd99;

  // period context
  // a claim made just before a boundary is searched in the period that was open at the claim
  logic       generation_q;
  logic [3:0] previous_period_q;
  logic [4:0] previous_count_q;
  logic       context_clk;

  rocs_clock_gate u_context_clock_gate (
      .clk        (clk),
      .enable     (boundary || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (context_clk)
  );

  always_ff @(posedge context_clk or negedge rst_n) begin
    if (!rst_n) begin
      generation_q <= 1'b0;
      previous_period_q <= '0;
      previous_count_q <= '0;
    end else begin
      generation_q <= !generation_q;
      previous_period_q <= open_period;
      previous_count_q <= open_count;
    end
  end

  // search engine state
  logic        search_active_q;
  logic [2:0]  search_decoder_q;
  logic        search_slot_q;
  logic [3:0]  search_period_q;
  logic [4:0]  search_count_q;
  logic [5:0]  search_issue_q;
  logic [5:0]  search_received_q;
  logic [9:0]  candidate_index_q;
  logic        candidate_sign_q;
  logic        hit_q;
  logic        window_hit;
  logic        search_finish;
  logic        search_start;

  // match request state
  logic request_q;
  logic reading_q;
  logic answer;

  // claim records
  // each decoder queues two records, one for each reply buffer half. a decoder can claim its
  // next reply before the assembler asks for the match of the last one, and a half is released
  // only after that answer, so two entries are enough
  // a record holds the arrival offset until a window is hit, then the target index. the offset
  // is negative for a reply that arrived before its period opened, which a window starting
  // before the period can still take
  logic [4:0][1:0]       entry_valid_q;
  logic [4:0][1:0]       entry_pending_q;
  logic [4:0][1:0]       entry_generation_q;
  logic [4:0][1:0]       entry_found;
  logic [4:0][1:0][16:0] entry_record;
  logic [4:0]            head_q;
  logic [4:0]            tail_q;
  logic [4:0]            decoder_pending;
  logic                  searchable;

  assign searchable = open_valid && open_count != 5'd0;

  for (genvar decoder = 0; decoder < 5; decoder++) begin : gen_queue
    logic push;
    logic pop;

    assign push = claim_valid[decoder];
    assign pop = answer && match_decoder == 3'(decoder);
    assign decoder_pending[decoder] = |entry_pending_q[decoder];

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        head_q[decoder] <= 1'b0;
        tail_q[decoder] <= 1'b0;
      end else begin
        if (push) begin
          tail_q[decoder] <= !tail_q[decoder];
        end
        if (pop) begin
          head_q[decoder] <= !head_q[decoder];
        end
      end
    end

    for (genvar slot = 0; slot < 2; slot++) begin : gen_entry
      logic        searched;
      logic        write;
      logic        record_clk;
      logic        found_q;
      logic [16:0] record_q;

      assign searched = search_active_q && search_decoder_q == 3'(decoder) && search_slot_q == 1'(slot);
      assign write = push && tail_q[decoder] == 1'(slot);

      always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
          entry_valid_q[decoder][slot] <= 1'b0;
          entry_pending_q[decoder][slot] <= 1'b0;
          entry_generation_q[decoder][slot] <= 1'b0;
        end else if (write) begin
          entry_valid_q[decoder][slot] <= 1'b1;
          entry_pending_q[decoder][slot] <= searchable;
          entry_generation_q[decoder][slot] <= generation_q;
        end else begin
          if (pop && head_q[decoder] == 1'(slot)) begin
            entry_valid_q[decoder][slot] <= 1'b0;
          end
          if (searched && search_finish) begin
            entry_pending_q[decoder][slot] <= 1'b0;
          end
        end
      end

      rocs_clock_gate u_record_clock_gate (
          .clk        (clk),
          .enable     (write || (searched && window_hit) || !rst_n),
          .test_enable(scan_enable),
          .gated_clk  (record_clk)
      );

      always_ff @(posedge record_clk or negedge rst_n) begin
        if (!rst_n) begin
          found_q <= 1'b0;
          record_q <= '0;
        end else if (write) begin
          found_q <= 1'b0;
          record_q <= {1'b0, phase} - {1'b0, PREAMBLE_SAMPLES};
        end else begin
          found_q <= 1'b1;
          record_q <= {7'd0, candidate_index_q};
        end
      end

      assign entry_found[decoder][slot] = found_q;
      assign entry_record[decoder][slot] = record_q;
    end
  end

  // next claim to search, lowest decoder first, then its older entry
  logic [2:0] first_decoder;
  logic       first_slot;
  logic       same_period;

  always_comb begin
    first_decoder = 3'd0;
    for (int decoder = 4; decoder >= 0; decoder--) begin
      if (decoder_pending[decoder]) begin
        first_decoder = 3'(decoder);
      end
    end
  end

  assign first_slot = entry_pending_q[first_decoder][head_q[first_decoder]]
                      ? head_q[first_decoder]
                      : !head_q[first_decoder];
  assign same_period = entry_generation_q[first_decoder][first_slot] == generation_q;

  // sequential search
  // every word is read and the search ends with the last one, so no read of an earlier search
  // is still in flight
  // the window start is two's complement, with its sign in bit 12 of the first word
  logic [16:0] search_offset;

  assign search_offset = entry_record[search_decoder_q][search_slot_q];
  assign window_hit = search_result
                      && search_received_q[0]
                      && !hit_q
                      && $signed({candidate_sign_q, result_data[15:0]}) <= $signed(search_offset)
                      && $signed(search_offset) < $signed({1'b0, result_data[31:16]});

  // a period changed under a pending claim can leave an empty search, which ends at once
  assign search_finish = search_active_q
                         && (search_count_q == 5'd0
                             || (search_result && search_received_q == {search_count_q - 5'd1, 1'b1}));

  assign search_start = !search_active_q && decoder_pending != 5'd0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      search_active_q <= 1'b0;
      hit_q <= 1'b0;
    end else if (search_start) begin
      search_active_q <= 1'b1;
      hit_q <= 1'b0;
    end else if (search_active_q) begin
      if (window_hit) begin
        hit_q <= 1'b1;
      end

      if (search_finish) begin
        search_active_q <= 1'b0;
      end
    end
  end

  // claim under search
  logic search_clk;

  rocs_clock_gate u_search_clock_gate (
      .clk        (clk),
      .enable     (search_start || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (search_clk)
  );

  always_ff @(posedge search_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_decoder_q <= '0;
      search_slot_q <= 1'b0;
      search_period_q <= '0;
      search_count_q <= '0;
    end else begin
      search_decoder_q <= first_decoder;
      search_slot_q <= first_slot;
      search_period_q <= same_period ? open_period : previous_period_q;
      search_count_q <= same_period ? open_count : previous_count_q;
    end
  end

  // word counts
  logic count_clk;

  rocs_clock_gate u_count_clock_gate (
      .clk        (clk),
      .enable     (search_start || (search_active_q && (search_grant || search_result)) || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (count_clk)
  );

  always_ff @(posedge count_clk or negedge rst_n) begin
    if (!rst_n) begin
      search_issue_q <= '0;
      search_received_q <= '0;
    end else if (!search_active_q) begin
      search_issue_q <= '0;
      search_received_q <= '0;
    end else begin
      search_issue_q <= search_issue_q + {5'd0, search_grant};
      search_received_q <= search_received_q + {5'd0, search_result};
    end
  end

  // candidate from the first word of each pair
  logic candidate_clk;

  rocs_clock_gate u_candidate_clock_gate (
      .clk        (clk),
      .enable     ((search_active_q && search_result && !search_received_q[0]) || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (candidate_clk)
  );

  always_ff @(posedge candidate_clk or negedge rst_n) begin
    if (!rst_n) begin
      candidate_index_q <= '0;
      candidate_sign_q <= 1'b0;
    end else begin
      candidate_index_q <= result_data[9:0];
      candidate_sign_q <= result_data[12];
    end
  end

  assign search_request = search_active_q && search_issue_q != {search_count_q, 1'b0};
  assign search_address = {search_period_q, search_issue_q[4:0]};
  assign busy = search_active_q || decoder_pending != 5'd0;

  // match requests
  // match_decoder and match_address are held until match_ready. a request waits while the
  // oldest record of its decoder is still searched, then reads the current address of the
  // recorded target. the answer pops that record
  logic       head_slot;
  logic       head_valid;
  logic       head_found;
  logic       record_ready;
  logic       answer_missing;
  logic       match_ready_q;
  logic       match_found_q;
  logic [9:0] match_index_q;
  logic       match_update;
  logic       match_clk;

  assign head_slot = head_q[match_decoder];
  assign head_valid = entry_valid_q[match_decoder][head_slot];
  assign head_found = head_valid && entry_found[match_decoder][head_slot];
  assign record_ready = request_q && !reading_q && !entry_pending_q[match_decoder][head_slot];
  assign answer_missing = record_ready && !head_found;
  assign address_request = record_ready && head_found;
  assign address_index = entry_record[match_decoder][head_slot][9:0];
  assign answer = head_valid && (answer_missing || (reading_q && address_ready));

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      request_q <= 1'b0;
      reading_q <= 1'b0;
      match_ready_q <= 1'b0;
    end else begin
      match_ready_q <= 1'b0;

      if (match_valid) begin
        request_q <= 1'b1;
      end else if (answer_missing) begin
        request_q <= 1'b0;
        match_ready_q <= 1'b1;
      end else if (address_grant) begin
        reading_q <= 1'b1;
      end else if (reading_q && address_ready) begin
        request_q <= 1'b0;
        reading_q <= 1'b0;
        match_ready_q <= 1'b1;
      end
    end
  end

  // answer
  // an address grant needs a record that is not being read, so it never meets a returned address
  assign match_update = !match_valid && (answer_missing || (reading_q && address_ready));

  rocs_clock_gate u_match_clock_gate (
      .clk        (clk),
      .enable     (match_update || !rst_n),
      .test_enable(scan_enable),
      .gated_clk  (match_clk)
  );

  always_ff @(posedge match_clk or negedge rst_n) begin
    if (!rst_n) begin
      match_found_q <= 1'b0;
      match_index_q <= '0;
    end else if (answer_missing) begin
      match_found_q <= 1'b0;
      match_index_q <= '0;
    end else begin
      match_found_q <= target_address == match_address;
      match_index_q <= target_address == match_address ? address_index : 10'd0;
    end
  end

  assign match_ready = match_ready_q;
  assign match_found = match_found_q;
  assign match_index = match_index_q;

endmodule
