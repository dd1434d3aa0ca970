module rocs_packer (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,

    input  logic        cand_valid,
    input  logic [9:0]  cand_index,
    input  logic        cand_long,
    input  logic        cand_uf5,
    input  logic [16:0] cand_start,
    input  logic [16:0] cand_end,
    output logic        cand_credit,

    input  logic        plan_start,
    input  logic        screen_done,
    output logic        plan_ready,
    output logic [4:0]  plan_period_count,
    output logic [79:0] plan_entry_counts,

    // steering of the plan write port is done outside this unit
    /* verilator lint_off UNUSEDSIGNAL */
    input  logic        fill_select,
    /* verilator lint_on UNUSEDSIGNAL */
    output logic        pw_men,
    output logic        pw_wen,
    output logic [8:0]  pw_addr,
    output logic [31:0] pw_din,

    input  logic [15:0] period_samples,
    input  logic [15:0] tx_limit,

    output logic [15:0] screen_cycles,
    output logic [15:0] in_beam_count,
    output logic [15:0] commit_count,
    output logic [15:0] deferred_drops,
    output logic [15:0] plan_full_drops,
    output logic [4:0]  periods_used,
    output logic        dwell_done
);

    localparam logic [16:0] SLOT_SAMPLES = 17'd395;

    // a window starts before its slot when MARGIN exceeds the range plus REPLY_DELAY, so window starts are two's complement
    typedef struct packed {
        logic [9:0]  index;
        logic        long_reply;
        logic        uf5;
        logic [16:0] window_start;
        logic [16:0] window_end;
    } candidate_t;

    // reply length plus both margins stays below 4096 samples, so a deferred window is kept as start and length
    typedef struct packed {
        logic [9:0]  index;
        logic        long_reply;
        logic        uf5;
        logic [16:0] window_start;
        logic [11:0] window_length;
    } deferred_t;

    typedef struct packed {
        logic [3:0]  period;
        logic [3:0]  entry;
        logic [15:0] slot;
        logic        uf5;
        logic        long_reply;
        logic [9:0]  index;
        logic [16:0] reply_first;
        logic [15:0] reply_last;
    } plan_entry_t;

    candidate_t  incoming;
    candidate_t  input_queue [8];
    logic [2:0]  input_head;
    logic [2:0]  input_tail;
    logic [3:0]  input_count;
    logic [3:0]  input_count_next;
    logic        accept;
    logic        new_ready;
    candidate_t  new_head;

    candidate_t  input_front;
    candidate_t  input_behind;
    logic [2:0]  input_after;
    logic [2:0]  input_before;

    deferred_t   deferred_queue [32];
    deferred_t   after_entry;
    deferred_t   pushed_entry;
    candidate_t  pushed_candidate;
    candidate_t  after_candidate;
    candidate_t  replay_front;
    candidate_t  replay_behind;
    logic [4:0]  deferred_after;
    logic [4:0]  deferred_before;
    logic [4:0]  deferred_head;
    logic [4:0]  deferred_tail;
    logic [5:0]  deferred_count;
    logic [5:0]  replay_count;
    logic [5:0]  replay_count_next;
    logic        deferred_push;
    logic        deferred_full_drop;

    candidate_t  current;
    candidate_t  current_next;
    logic        next_source_current;
    logic        next_replay_waiting;
    logic        next_input_waiting;
    logic        source_current;
    logic        source_replay;
    logic        source_input;
    logic        source_incoming;
    logic [16:0] early_start;
    logic [16:0] early_end;
    logic        current_valid;
    logic        current_replay;
    logic        consume;
    logic        load_current;
    logic        take_replay;
    logic        take_new;
    logic        unread_new;
    logic        unread_replay;

    logic        dwell_active;
    logic        plan_full;
    logic        screen_ended;
    logic        screen_drained;
    logic        close_period;
    logic        plan_complete;

    logic [3:0]  period;
    logic [4:0]  placed_count;
    logic [16:0] slot;
    logic [17:0] slot_step;
    logic [16:0] reply_first;
    logic [17:0] reply_last;
    logic        sums_ready;
    logic        close_pending;
    logic        select_restart;
    logic        select_jump;
    logic        select_step;
    logic        select_hold;
    logic        keep_sums;
    logic [17:0] step_first;
    logic [17:0] step_last;
    logic [17:0] step_step;
    logic [17:0] hold_first;
    logic [17:0] hold_last;
    logic [17:0] hold_step;
    logic [16:0] window_start [16];
    logic [16:0] window_end [16];

    logic [15:0] placed;
    logic [15:0] newest;
    logic        newest_transmit;
    logic        newest_reply;
    logic [16:0] compare_slot;
    logic [17:0] compare_slot_end;
    logic [15:0] transmit_next;
    logic [15:0] hold_reply_next;
    logic [15:0] step_reply_next;
    logic [15:0] hold_transmit;
    logic [15:0] step_transmit;
    logic [15:0] hold_reply;
    logic [15:0] step_reply;
    logic [15:0] transmit_meets;
    logic [15:0] reply_meets;
    logic [16:0] hit_end;
    logic        transmit_hit;
    logic        reply_hit;
    logic        beyond;
    logic        decide;
    logic        commit;
    logic        defer;
    logic        write_stall;

    logic        retire_commit;
    logic        retire_defer;
    candidate_t  retire_candidate;
    logic [3:0]  retire_period;
    logic [3:0]  retire_entry;
    logic [15:0] retire_slot;
    logic [16:0] retire_first;
    logic [15:0] retire_last;

    plan_entry_t write_queue [2];
    logic        write_head;
    logic        write_tail;
    logic [1:0]  write_count;
    logic        write_word;
    logic        write_pop;
    plan_entry_t write_entry;
    logic        plan_write;

    logic [15:0] cycle_count;
    logic [10:0] in_beam_total;
    logic [10:0] commit_total;
    logic [10:0] deferred_drop_total;
    logic [10:0] plan_full_drop_total;
    logic [4:0]  entry_counts [16];

    // candidate sources
    assign incoming = {cand_index, cand_long, cand_uf5, cand_start, cand_end};

    assign accept = cand_valid & dwell_active;
    assign new_ready = (input_count != 4'd0) | accept;
    assign new_head = (input_count != 4'd0) ? input_front : incoming;

    // the predictor counts on an empty queue to cover its reads in flight
    assign cand_credit = (input_count == 4'd0);

    // period control
    assign screen_drained = screen_ended & ~cand_valid & (input_count == 4'd0) & ~current_valid & (replay_count == 6'd0);

    assign close_period = dwell_active & ~plan_full & (close_pending | (screen_drained & (deferred_count != 6'd0)));

    assign plan_complete = dwell_active & screen_drained & (deferred_count == 6'd0)
                         & ~retire_defer & ~retire_commit & (write_count == 2'd0);

    assign write_stall = write_count[1] | (write_count[0] & retire_commit);

    assign decide = dwell_active & ~plan_full & current_valid & sums_ready & ~close_period & ~write_stall;

    assign consume = decide | (plan_full & current_valid);

    assign load_current = dwell_active & ~close_period & (~current_valid | consume);
    assign take_replay = load_current & (replay_count != 6'd0);
    assign take_new = load_current & (replay_count == 6'd0) & new_ready;

    // a candidate already taken in when its period closes goes back to the head of its own queue
    assign unread_new = close_period & current_valid & ~current_replay;
    assign unread_replay = close_period & current_valid & current_replay;

    // stage 6 decision
    // the compare results were formed in the previous cycle, once for a commit there and once for any other outcome
    assign transmit_meets = retire_commit ? step_transmit : hold_transmit;
    assign reply_meets = retire_commit ? step_reply : hold_reply;

    assign transmit_hit = |transmit_meets;
    assign reply_hit = |reply_meets;
    assign beyond = (reply_last > {2'b00, period_samples});

    // placed windows never overlap and each is longer than a transmit interval, so at most one window is hit
    always_comb begin
        hit_end = 17'd0;
        for (int i = 0; i < 16; i++) begin
            hit_end = hit_end | ({17{transmit_meets[i]}} & window_end[i]);
        end
    end

    assign commit = decide & ~transmit_hit & ~reply_hit & ~beyond;
    assign defer = decide & ~commit;

    // dwell state
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_active <= 1'b0;
            plan_full <= 1'b0;
            screen_ended <= 1'b0;
            plan_ready <= 1'b0;
        end else begin
            plan_ready <= plan_complete;

            if (plan_start) begin
                dwell_active <= 1'b1;
                plan_full <= 1'b0;
                screen_ended <= 1'b0;
            end else begin
                if (plan_complete) begin
                    dwell_active <= 1'b0;
                end

                if (close_period & (period == 4'd15)) begin
                    plan_full <= 1'b1;
                end

                if (screen_done & dwell_active) begin
                    screen_ended <= 1'b1;
                end
            end
        end
    end

    assign dwell_done = plan_ready;

    // stage 6 loop
    assign select_restart = plan_start | close_period;
    assign select_jump = decide & transmit_hit;
    assign select_step = commit;
    assign select_hold = ~select_restart & ~select_jump & ~select_step;

    // a candidate held without a decision keeps its sums and reply results, since neither the slot nor the windows move
    assign keep_sums = sums_ready & ~load_current;

    // candidate of the next cycle
    // the source is registered from the next state of the queues, so that the sums below start at flops
    // it is loaded every cycle and read only for a candidate taken in, so it takes no reset
    // after a transmit hit the held candidate is the source, because the slot has moved under it
    assign next_source_current = ~plan_start & select_jump & (take_replay | take_new);
    assign next_replay_waiting = ~plan_start & (replay_count_next != 6'd0);
    assign next_input_waiting = ~plan_start & (input_count_next != 4'd0);

    always_ff @(posedge clk) begin
        source_current <= next_source_current;
        source_replay <= ~next_source_current & next_replay_waiting;
        source_input <= ~next_source_current & ~next_replay_waiting & next_input_waiting;
        source_incoming <= ~next_source_current & ~next_replay_waiting & ~next_input_waiting;
    end

    assign early_start = ({17{source_current}} & current.window_start)
                       | ({17{source_replay}} & replay_front.window_start)
                       | ({17{source_input}} & input_front.window_start)
                       | ({17{source_incoming}} & cand_start);

    assign early_end = ({17{source_current}} & current.window_end)
                     | ({17{source_replay}} & replay_front.window_end)
                     | ({17{source_input}} & input_front.window_end)
                     | ({17{source_incoming}} & cand_end);

    // sums of the next cycle
    // the first and last sums are compared as 18-bit two's complement. a sum past 131071 wraps, but its window then ends
    // beyond the period, and the candidate is deferred whatever the compares give
    assign hold_step = {1'b0, slot} + {1'b0, SLOT_SAMPLES};
    assign hold_first = {1'b0, slot} + {early_start[16], early_start};
    assign hold_last = {1'b0, slot} + {1'b0, early_end};
    assign step_step = slot_step + {1'b0, SLOT_SAMPLES};
    assign step_first = slot_step + {early_start[16], early_start};
    assign step_last = slot_step + {1'b0, early_end};

    // compares of the next cycle
    // a hold keeps the transmit results, and a commit or the cycle after a transmit hit forms them again
    // the interval starts at slot for both, because after a commit the stretch from slot to slot_step has just been found free of every placed window
    assign compare_slot = slot;
    assign compare_slot_end = sums_ready ? step_step : hold_step;

    // a commit places window placed_count from reply_first and reply_last, which are compared directly
    assign newest_transmit = (slot_step[16:0] < reply_last[16:0]) & ($signed({reply_first[16], reply_first}) < $signed(step_step));
    assign newest_reply = ($signed(step_first) < $signed({1'b0, reply_last[16:0]})) & ($signed({reply_first[16], reply_first}) < $signed(step_last));

    for (genvar i = 0; i < 16; i++) begin : gen_window
        assign placed[i] = (placed_count > 5'(i));
        assign newest[i] = (placed_count == 5'(i));

        assign transmit_next[i] = placed[i] & (compare_slot < window_end[i]) & ($signed({window_start[i][16], window_start[i]}) < $signed(compare_slot_end));
        assign hold_reply_next[i] = placed[i] & ($signed(hold_first) < $signed({1'b0, window_end[i]})) & ($signed({window_start[i][16], window_start[i]}) < $signed(hold_last));
        assign step_reply_next[i] = newest[i] ? newest_reply : (placed[i] & ($signed(step_first) < $signed({1'b0, window_end[i]})) & ($signed({window_start[i][16], window_start[i]}) < $signed(step_last)));
    end

    // the results are loaded every cycle and read only in a decision, so they take no reset
    // a restart empties the period, so the transmit results, which are kept over holds, are cleared
    always_ff @(posedge clk) begin
        hold_transmit <= select_restart ? 16'd0 : (sums_ready ? transmit_meets : transmit_next);
        step_transmit <= select_restart ? 16'd0 : ((newest & {16{newest_transmit}}) | (~newest & transmit_next));
        hold_reply <= keep_sums ? reply_meets : hold_reply_next;
        step_reply <= step_reply_next;
    end

    // the decision only picks among sums already formed, written as and-or so that synthesis puts no adder behind a multiplexer on it
    // a transmit hit costs the next cycle, in which the sums and the limit check are formed for the new slot
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            slot <= 17'd0;
            slot_step <= 18'd0;
            reply_first <= 17'd0;
            reply_last <= 18'd0;
            sums_ready <= 1'b0;
            close_pending <= 1'b0;
        end else begin
            slot <= ({17{select_jump}} & hit_end)
                  | ({17{select_step}} & slot_step[16:0])
                  | ({17{select_hold}} & slot);

            slot_step <= ({18{select_restart}} & {1'b0, SLOT_SAMPLES})
                       | ({18{select_step}} & step_step)
                       | ({18{select_hold}} & hold_step);

            // the cycle after a restart never decides, and forms the sums itself
            reply_first <= ({17{select_step}} & step_first[16:0])
                         | ({17{select_hold & ~keep_sums}} & hold_first[16:0])
                         | ({17{select_hold & keep_sums}} & reply_first);

            reply_last <= ({18{select_step}} & step_last)
                        | ({18{select_hold & ~keep_sums}} & hold_last)
                        | ({18{select_hold & keep_sums}} & reply_last);

            sums_ready <= ~select_jump;

            close_pending <= (select_step & ((placed_count == 5'd15) | (slot_step > {2'b00, tx_limit})))
                           | (select_hold & (slot > {1'b0, tx_limit}));
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            period <= 4'd0;
            placed_count <= 5'd0;
        end else if (plan_start) begin
            period <= 4'd0;
            placed_count <= 5'd0;
        end else if (close_period) begin
            period <= period + {3'd0, (period != 4'd15)};
            placed_count <= 5'd0;
        end else if (commit) begin
            placed_count <= placed_count + 5'd1;
        end
    end

    // window n is loaded every cycle and counts as placed once placed_count passes it, so the decision drives no enable here
    for (genvar i = 0; i < 16; i++) begin : gen_window_load
        logic        window_clk;
        logic [16:0] start_word;
        logic [16:0] end_word;

        rocs_clock_gate u_clock_gate (
            .clk(clk),
            .enable((placed_count == 5'(i)) | ~rst_n),
            .test_enable(scan_enable),
            .gated_clk(window_clk)
        );

        always_ff @(posedge window_clk) begin
            start_word <= reply_first;
            end_word <= reply_last[16:0];
        end

        assign window_start[i] = start_word;
        assign window_end[i] = end_word;
    end

    // stage 6 input register
    assign current_next = take_replay ? replay_front : (take_new ? new_head : current);

    logic current_clk;

    rocs_clock_gate u_current_clock_gate (
        .clk(clk),
        .enable(take_replay | take_new | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(current_clk)
    );

    always_ff @(posedge current_clk or negedge rst_n) begin
        if (!rst_n) begin
            current <= '0;
        end else begin
            current <= current_next;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            current_valid <= 1'b0;
            current_replay <= 1'b0;
        end else begin
            if (plan_start) begin
                current_valid <= 1'b0;
                current_replay <= 1'b0;
            end else if (take_replay | take_new) begin
                current_valid <= 1'b1;
                current_replay <= take_replay;
            end else if (consume | close_period) begin
                current_valid <= 1'b0;
            end
        end
    end

    // input queue
    assign input_count_next = input_count + {3'd0, accept} - {3'd0, take_new} + {3'd0, unread_new};

    for (genvar i = 0; i < 8; i++) begin : gen_input_word
        logic       word_clk;
        candidate_t word;

        rocs_clock_gate u_clock_gate (
            .clk(clk),
            .enable((accept & (input_tail == 3'(i))) | ~rst_n),
            .test_enable(scan_enable),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= incoming;
        end

        assign input_queue[i] = word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            input_head <= 3'd0;
            input_tail <= 3'd0;
            input_count <= 4'd0;
        end else if (plan_start) begin
            input_head <= 3'd0;
            input_tail <= 3'd0;
            input_count <= 4'd0;
        end else begin
            input_tail <= input_tail + {2'd0, accept};
            input_head <= input_head + {2'd0, take_new} - {2'd0, unread_new};
            input_count <= input_count_next;
        end
    end

    // input queue front
    // the head entry is held in a register loaded a cycle ahead, and so is the entry behind it, which is the head again after a period close takes a candidate back
    assign input_after = input_head + 3'd1;
    assign input_before = input_head - 3'd1;

    logic input_front_clk;
    logic input_behind_clk;

    rocs_clock_gate u_input_front_clock_gate (
        .clk(clk),
        .enable(take_new | unread_new | (accept & (input_tail == input_head)) | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(input_front_clk)
    );

    rocs_clock_gate u_input_behind_clock_gate (
        .clk(clk),
        .enable(take_new | (~unread_new & accept & (input_tail == input_before)) | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(input_behind_clk)
    );

    always_ff @(posedge input_front_clk) begin
        if (take_new) begin
            input_front <= (accept & (input_tail == input_after)) ? incoming : input_queue[input_after];
        end else if (unread_new) begin
            input_front <= (accept & (input_tail == input_before)) ? incoming : input_behind;
        end else begin
            input_front <= incoming;
        end
    end

    always_ff @(posedge input_behind_clk) begin
        if (take_new) begin
            input_behind <= (accept & (input_tail == input_head)) ? incoming : input_front;
        end else begin
            input_behind <= incoming;
        end
    end

    // deferred list
    // every entry present when the period closes is offered again
    assign replay_count_next = close_period ? (deferred_count + {5'd0, deferred_push} + {5'd0, unread_replay}) : (replay_count - {5'd0, take_replay});

    assign deferred_push = retire_defer & (deferred_count != 6'd32);
    assign deferred_full_drop = retire_defer & (deferred_count == 6'd32);

    assign pushed_entry = {
        retire_candidate.index,
        retire_candidate.long_reply,
        retire_candidate.uf5,
        retire_candidate.window_start,
        12'(retire_candidate.window_end - retire_candidate.window_start)
    };

    for (genvar i = 0; i < 32; i++) begin : gen_deferred_word
        logic      word_clk;
        deferred_t word;

        rocs_clock_gate u_clock_gate (
            .clk(clk),
            .enable((deferred_push & (deferred_tail == 5'(i))) | ~rst_n),
            .test_enable(scan_enable),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= pushed_entry;
        end

        assign deferred_queue[i] = word;
    end

    // deferred list front
    // held as at the input queue, with the window end formed on the way in
    assign deferred_after = deferred_head + 5'd1;
    assign deferred_before = deferred_head - 5'd1;
    assign after_entry = deferred_queue[deferred_after];

    assign pushed_candidate = {
        pushed_entry.index,
        pushed_entry.long_reply,
        pushed_entry.uf5,
        pushed_entry.window_start,
        17'(pushed_entry.window_start + {5'd0, pushed_entry.window_length})
    };

    assign after_candidate = {
        after_entry.index,
        after_entry.long_reply,
        after_entry.uf5,
        after_entry.window_start,
        17'(after_entry.window_start + {5'd0, after_entry.window_length})
    };

    logic replay_front_clk;
    logic replay_behind_clk;

    rocs_clock_gate u_replay_front_clock_gate (
        .clk(clk),
        .enable(take_replay | unread_replay | (deferred_push & (deferred_tail == deferred_head)) | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(replay_front_clk)
    );

    rocs_clock_gate u_replay_behind_clock_gate (
        .clk(clk),
        .enable(take_replay | (~unread_replay & deferred_push & (deferred_tail == deferred_before)) | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(replay_behind_clk)
    );

    always_ff @(posedge replay_front_clk) begin
        if (take_replay) begin
            replay_front <= (deferred_push & (deferred_tail == deferred_after)) ? pushed_candidate : after_candidate;
        end else if (unread_replay) begin
            replay_front <= (deferred_push & (deferred_tail == deferred_before)) ? pushed_candidate : replay_behind;
        end else begin
            replay_front <= pushed_candidate;
        end
    end

    always_ff @(posedge replay_behind_clk) begin
        if (take_replay) begin
            replay_behind <= (deferred_push & (deferred_tail == deferred_head)) ? pushed_candidate : replay_front;
        end else begin
            replay_behind <= pushed_candidate;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_head <= 5'd0;
            deferred_tail <= 5'd0;
            deferred_count <= 6'd0;
            replay_count <= 6'd0;
        end else if (plan_start) begin
            deferred_head <= 5'd0;
            deferred_tail <= 5'd0;
            deferred_count <= 6'd0;
            replay_count <= 6'd0;
        end else begin
            deferred_tail <= deferred_tail + {4'd0, deferred_push};
            deferred_head <= deferred_head + {4'd0, take_replay} - {4'd0, unread_replay};
            deferred_count <= deferred_count + {5'd0, deferred_push} - {5'd0, take_replay} + {5'd0, unread_replay};

            replay_count <= replay_count_next;
        end
    end

    // stage 7 retire
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            retire_commit <= 1'b0;
            retire_defer <= 1'b0;
            retire_candidate <= '0;
            retire_period <= 4'd0;
            retire_entry <= 4'd0;
            retire_slot <= 16'd0;
            retire_first <= 17'd0;
            retire_last <= 16'd0;
        end else begin
            retire_commit <= commit;
            retire_defer <= defer;
            retire_candidate <= current;
            retire_period <= period;
            retire_entry <= placed_count[3:0];
            retire_slot <= slot[15:0];
            retire_first <= reply_first;
            retire_last <= reply_last[15:0];
        end
    end

    // plan write queue, two words an entry
    for (genvar i = 0; i < 2; i++) begin : gen_write_word
        logic        word_clk;
        plan_entry_t word;

        rocs_clock_gate u_clock_gate (
            .clk(clk),
            .enable((retire_commit & (write_tail == 1'(i))) | ~rst_n),
            .test_enable(scan_enable),
            .gated_clk(word_clk)
        );

        always_ff @(posedge word_clk) begin
            word <= {
                retire_period,
                retire_entry,
                retire_slot,
                retire_candidate.uf5,
                retire_candidate.long_reply,
                retire_candidate.index,
                retire_first,
                retire_last
            };
        end

        assign write_queue[i] = word;
    end

    assign write_entry = write_queue[write_head];
    assign write_pop = (write_count != 2'd0) & write_word;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            write_head <= 1'b0;
            write_tail <= 1'b0;
            write_count <= 2'd0;
            write_word <= 1'b0;
            plan_write <= 1'b0;
        end else begin
            write_tail <= write_tail ^ retire_commit;
            write_head <= write_head ^ write_pop;
            write_count <= write_count + {1'b0, retire_commit} - {1'b0, write_pop};
            plan_write <= (write_count != 2'd0);

            if (write_count != 2'd0) begin
                write_word <= ~write_word;
            end
        end
    end

    logic plan_word_clk;

    rocs_clock_gate u_plan_word_clock_gate (
        .clk(clk),
        .enable((write_count != 2'd0) | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(plan_word_clk)
    );

    always_ff @(posedge plan_word_clk or negedge rst_n) begin
        if (!rst_n) begin
            pw_addr <= 9'd0;
            pw_din <= 32'd0;
        end else begin
            pw_addr <= {write_entry.period, write_entry.entry, write_word};
            if (write_word) begin
                pw_din <= {write_entry.reply_last, write_entry.reply_first[15:0]};
            end else begin
                pw_din <= {write_entry.slot, 1'b1, write_entry.uf5, write_entry.long_reply, write_entry.reply_first[16], 2'd0, write_entry.index};
            end
        end
    end

    assign pw_men = plan_write;
    assign pw_wen = plan_write;

    // dwell status
    // one dwell sees at most 1024 candidates, so the candidate counts need 11 bits
    // one gate per count
    logic cycle_clk;
    logic in_beam_clk;
    logic commit_clk;
    logic deferred_drop_clk;
    logic plan_full_drop_clk;

    rocs_clock_gate u_cycle_clock_gate (
        .clk(clk),
        .enable(plan_start | dwell_active | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(cycle_clk)
    );

    always_ff @(posedge cycle_clk or negedge rst_n) begin
        if (!rst_n) begin
            cycle_count <= 16'd0;
        end else if (plan_start) begin
            cycle_count <= 16'd0;
        end else begin
            cycle_count <= cycle_count + 16'd1;
        end
    end

    rocs_clock_gate u_in_beam_clock_gate (
        .clk(clk),
        .enable(plan_start | accept | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(in_beam_clk)
    );

    always_ff @(posedge in_beam_clk or negedge rst_n) begin
        if (!rst_n) begin
            in_beam_total <= 11'd0;
        end else if (plan_start) begin
            in_beam_total <= 11'd0;
        end else begin
            in_beam_total <= in_beam_total + 11'd1;
        end
    end

    // the retire stage runs one cycle behind the decision, which cycle_count already lags by one
    rocs_clock_gate u_commit_clock_gate (
        .clk(clk),
        .enable(plan_start | retire_commit | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(commit_clk)
    );

    always_ff @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            screen_cycles <= 16'd0;
            commit_total <= 11'd0;
        end else if (plan_start) begin
            screen_cycles <= 16'd0;
            commit_total <= 11'd0;
        end else begin
            screen_cycles <= cycle_count;
            commit_total <= commit_total + 11'd1;
        end
    end

    rocs_clock_gate u_deferred_drop_clock_gate (
        .clk(clk),
        .enable(plan_start | deferred_full_drop | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(deferred_drop_clk)
    );

    always_ff @(posedge deferred_drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            deferred_drop_total <= 11'd0;
        end else if (plan_start) begin
            deferred_drop_total <= 11'd0;
        end else begin
            deferred_drop_total <= deferred_drop_total + 11'd1;
        end
    end

    rocs_clock_gate u_plan_full_drop_clock_gate (
        .clk(clk),
        .enable(plan_start | (plan_full & current_valid) | ~rst_n),
        .test_enable(scan_enable),
        .gated_clk(plan_full_drop_clk)
    );

    always_ff @(posedge plan_full_drop_clk or negedge rst_n) begin
        if (!rst_n) begin
            plan_full_drop_total <= 11'd0;
        end else if (plan_start) begin
            plan_full_drop_total <= 11'd0;
        end else begin
            plan_full_drop_total <= plan_full_drop_total + 11'd1;
        end
    end

    assign in_beam_count = {5'd0, in_beam_total};
    assign commit_count = {5'd0, commit_total};
    assign deferred_drops = {5'd0, deferred_drop_total};
    assign plan_full_drops = {5'd0, plan_full_drop_total};

    // entries per period, on the gate of the commit count
    always_ff @(posedge commit_clk or negedge rst_n) begin
        if (!rst_n) begin
            for (int i = 0; i < 16; i++) begin
                entry_counts[i] <= 5'd0;
            end
        end else if (plan_start) begin
            for (int i = 0; i < 16; i++) begin
                entry_counts[i] <= 5'd0;
            end
        end else begin
            entry_counts[retire_period] <= {1'b0, retire_entry} + 5'd1;
        end
    end

    for (genvar i = 0; i < 16; i++) begin : gen_entry_count
        assign plan_entry_counts[5 * i +: 5] = entry_counts[i];
    end

    // an empty dwell still reports one period
    assign plan_period_count = plan_full ? 5'd16 : {1'b0, period} + {4'd0, (placed_count != 5'd0) | (period == 4'd0)};
    assign periods_used = plan_period_count;

endmodule
