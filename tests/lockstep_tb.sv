`timescale 1ns / 1ps

module lockstep_tb;

    localparam int RESTART_ODDS = 3000;
    localparam int DECISION_RESTART_ODDS = 300;
    localparam int DWELL_LIMIT = 50000;

    logic        clk = 1'b0;
    logic        rst_n = 1'b0;
    logic        checking = 1'b0;

    always #5 clk = !clk;

    // shared inputs
    logic        cand_valid = 1'b0;
    logic [9:0]  cand_index = 10'd0;
    logic        cand_long = 1'b0;
    logic        cand_uf5 = 1'b0;
    logic [16:0] cand_start = 17'd0;
    logic [16:0] cand_end = 17'd0;
    logic        plan_start = 1'b0;
    logic        screen_done = 1'b0;
    logic [15:0] period_samples = 16'd20000;
    logic [15:0] tx_limit = 16'd16000;

    // reference outputs
    logic        reference_credit;
    logic        reference_ready;
    logic [4:0]  reference_period_count;
    logic [79:0] reference_entry_counts;
    logic        reference_men;
    logic        reference_wen;
    logic [8:0]  reference_addr;
    logic [31:0] reference_din;
    logic [15:0] reference_screen_cycles;
    logic [15:0] reference_in_beam;
    logic [15:0] reference_commits;
    logic [15:0] reference_deferred_drops;
    logic [15:0] reference_plan_drops;
    logic [4:0]  reference_periods_used;
    logic        reference_done;

    // design outputs
    logic        design_credit;
    logic        design_ready;
    logic [4:0]  design_period_count;
    logic [79:0] design_entry_counts;
    logic        design_men;
    logic        design_wen;
    logic [8:0]  design_addr;
    logic [31:0] design_din;
    logic [15:0] design_screen_cycles;
    logic [15:0] design_in_beam;
    logic [15:0] design_commits;
    logic [15:0] design_deferred_drops;
    logic [15:0] design_plan_drops;
    logic [4:0]  design_periods_used;
    logic        design_done;

    rocs_packer_previous u_previous (
        .clk               (clk),
        .rst_n             (rst_n),
        .cand_valid        (cand_valid),
        .cand_index        (cand_index),
        .cand_long         (cand_long),
        .cand_uf5          (cand_uf5),
        .cand_start        (cand_start),
        .cand_end          (cand_end),
        .cand_credit       (reference_credit),
        .plan_start        (plan_start),
        .screen_done       (screen_done),
        .plan_ready        (reference_ready),
        .plan_period_count (reference_period_count),
        .plan_entry_counts (reference_entry_counts),
        .fill_select       (1'b0),
        .pw_men            (reference_men),
        .pw_wen            (reference_wen),
        .pw_addr           (reference_addr),
        .pw_din            (reference_din),
        .period_samples    (period_samples),
        .tx_limit          (tx_limit),
        .screen_cycles     (reference_screen_cycles),
        .in_beam_count     (reference_in_beam),
        .commit_count      (reference_commits),
        .deferred_drops    (reference_deferred_drops),
        .plan_full_drops   (reference_plan_drops),
        .periods_used      (reference_periods_used),
        .dwell_done        (reference_done)
    );

    rocs_packer u_design (
        .clk               (clk),
        .rst_n             (rst_n),
        .scan_enable       (1'b0),
        .cand_valid        (cand_valid),
        .cand_index        (cand_index),
        .cand_long         (cand_long),
        .cand_uf5          (cand_uf5),
        .cand_start        (cand_start),
        .cand_end          (cand_end),
        .cand_credit       (design_credit),
        .plan_start        (plan_start),
        .screen_done       (screen_done),
        .plan_ready        (design_ready),
        .plan_period_count (design_period_count),
        .plan_entry_counts (design_entry_counts),
        .fill_select       (1'b0),
        .pw_men            (design_men),
        .pw_wen            (design_wen),
        .pw_addr           (design_addr),
        .pw_din            (design_din),
        .period_samples    (period_samples),
        .tx_limit          (tx_limit),
        .screen_cycles     (design_screen_cycles),
        .in_beam_count     (design_in_beam),
        .commit_count      (design_commits),
        .deferred_drops    (design_deferred_drops),
        .plan_full_drops   (design_plan_drops),
        .periods_used      (design_periods_used),
        .dwell_done        (design_done)
    );

    wire [215:0] reference_ports = {
        reference_credit, reference_ready, reference_period_count, reference_entry_counts,
        reference_men, reference_wen, reference_addr, reference_din, reference_screen_cycles,
        reference_in_beam, reference_commits, reference_deferred_drops, reference_plan_drops,
        reference_periods_used, reference_done
    };

    wire [215:0] design_ports = {
        design_credit, design_ready, design_period_count, design_entry_counts,
        design_men, design_wen, design_addr, design_din, design_screen_cycles,
        design_in_beam, design_commits, design_deferred_drops, design_plan_drops,
        design_periods_used, design_done
    };

    // run settings
    int unsigned seed = 1;
    int unsigned generator_state = 1;
    int          cycles = 200000;
    string       windows = "random";
    int          restarts = 0;
    int          registers = 0;

    // predictor model settings
    int          latency = 6;
    int          in_beam_percent = 50;
    int          issue_percent = 100;
    int          reply_delay = 2655;
    int          margin = 20;
    int          next_range = 0;

    // predictor pipeline, one entry a cycle, output at latency - 1
    logic        pipe_valid [8];
    logic [9:0]  pipe_index [8];
    logic        pipe_long [8];
    logic        pipe_uf5 [8];
    logic [16:0] pipe_start [8];
    logic [16:0] pipe_end [8];
    logic        pipe_last [8];

    logic        read_fits;
    logic        read_long;
    logic [16:0] read_start;
    logic [16:0] read_end;

    logic        screen_busy = 1'b0;
    int          screen_cycle = 0;
    int          read_count = 0;
    int          targets = 0;
    logic        start_waiting = 1'b1;
    int          start_gap = 3;
    int          dwell_cycles = 0;

    // counts
    int          cycle = 0;
    int          differing = 0;
    int          dwells = 0;
    int          starts = 0;
    int          restarts_done = 0;
    int          commits = 0;
    int          defers = 0;
    int          jumps = 0;
    int          closes = 0;
    int          replays = 0;
    int          stalls = 0;
    int          list_drops = 0;
    int          plan_drops = 0;
    int          sixteenth = 0;
    int          back_to_back = 0;
    int          jump_takes = 0;
    int          newest_transmit = 0;
    int          new_takebacks = 0;
    int          replay_takebacks = 0;
    int          replay_pushes = 0;
    int          full_replays = 0;
    int          direct_takes = 0;
    int          queue_peak = 0;
    int          busy_restarts = 0;
    int          early_windows = 0;

    function automatic int unsigned draw(int unsigned limit);
        return $urandom % limit;
    endfunction

    function automatic int tally(logic happened);
        return happened ? 1 : 0;
    endfunction

    task automatic report_port(string name, logic [79:0] reference_value, logic [79:0] design_value);
        if (reference_value !== design_value || (^reference_value) === 1'bx) begin
            $display("  %s: previous %0h, new %0h", name, reference_value, design_value);
        end
    endtask

    task automatic report_ports();
        report_port("cand_credit", 80'(reference_credit), 80'(design_credit));
        report_port("plan_ready", 80'(reference_ready), 80'(design_ready));
        report_port("plan_period_count", 80'(reference_period_count), 80'(design_period_count));
        report_port("plan_entry_counts", reference_entry_counts, design_entry_counts);
        report_port("pw_men", 80'(reference_men), 80'(design_men));
        report_port("pw_wen", 80'(reference_wen), 80'(design_wen));
        report_port("pw_addr", 80'(reference_addr), 80'(design_addr));
        report_port("pw_din", 80'(reference_din), 80'(design_din));
        report_port("screen_cycles", 80'(reference_screen_cycles), 80'(design_screen_cycles));
        report_port("in_beam_count", 80'(reference_in_beam), 80'(design_in_beam));
        report_port("commit_count", 80'(reference_commits), 80'(design_commits));
        report_port("deferred_drops", 80'(reference_deferred_drops), 80'(design_deferred_drops));
        report_port("plan_full_drops", 80'(reference_plan_drops), 80'(design_plan_drops));
        report_port("periods_used", 80'(reference_periods_used), 80'(design_periods_used));
        report_port("dwell_done", 80'(reference_done), 80'(design_done));
    endtask

    task automatic summary(string verdict);
        $display("LOCKSTEP %s seed %0d cycles %0d dwells %0d commits %0d differing %0d windows %s restarts %0d registers %0d latency %0d",
                 verdict, seed, cycle, dwells, commits, differing, windows, restarts, registers, latency);
        $display("cases starts %0d restarts %0d busy_restarts %0d defers %0d jumps %0d closes %0d replays %0d stalls %0d list_drops %0d plan_drops %0d sixteenth %0d back_to_back %0d jump_takes %0d newest_transmit %0d new_takebacks %0d replay_takebacks %0d replay_pushes %0d full_replays %0d direct_takes %0d early_windows %0d queue_peak %0d",
                 starts, restarts_done, busy_restarts, defers, jumps, closes, replays, stalls, list_drops, plan_drops, sixteenth, back_to_back, jump_takes, newest_transmit, new_takebacks, replay_takebacks, replay_pushes, full_replays, direct_takes, early_windows, queue_peak);
    endtask

    task automatic stop_run(string reason);
        summary("FAIL");
        $fatal(1, "lockstep: %s", reason);
    endtask

    // reply window of one target, or no candidate when it cannot fit the period
    task automatic make_window(output logic fits, output logic long_reply, output logic [16:0] window_start, output logic [16:0] window_end);
        int length;
        int room;
        int range;

        long_reply = draw(100) < 20;
        length = long_reply ? 2400 : 1280;
        room = int'(period_samples) - reply_delay - margin - length;
        fits = room >= 0;
        if (!fits) begin
            room = 0;
        end

        if (windows == "order") begin
            range = next_range;
            if (range > room) begin
                range = int'(draw(400));
            end
            next_range = range + length + 2 * margin - 395 + int'(draw(200));
        end else if (windows == "grid") begin
            range = 395 * int'(draw(8)) + 1320 * int'(draw(3));
        end else if (windows == "near" && draw(2) == 0) begin
            range = int'(draw(400));
        end else begin
            range = int'(draw(room + 1));
        end

        fits = fits & (range <= room);
        window_start = 17'(range + reply_delay - margin);
        window_end = 17'(range + reply_delay + margin + length);
    endtask

    // per-run settings
    initial begin
        void'($value$plusargs("seed=%d", seed));
        void'($value$plusargs("cycles=%d", cycles));
        void'($value$plusargs("windows=%s", windows));
        void'($value$plusargs("restarts=%d", restarts));
        void'($value$plusargs("registers=%d", registers));
        generator_state = seed;
        void'($urandom(generator_state));

        if (windows != "random" && windows != "order" && windows != "grid" && windows != "near") begin
            $fatal(1, "lockstep: +windows=%s is not one of random, order, grid, near", windows);
        end

        // the predictor delivers six cycles after a read, and shorter delays change the interleaving
        latency = 2 + int'(draw(5));
        if (draw(2) == 0) begin
            latency = 6;
        end
        void'($value$plusargs("latency=%d", latency));
        if (latency < 1 || latency > 8) begin
            $fatal(1, "lockstep: +latency=%0d is outside 1 to 8", latency);
        end

        in_beam_percent = 5 + int'(draw(96));
        issue_percent = 50 + int'(draw(51));

        case (draw(4))
            0: begin
                period_samples = 16'd20000;
                tx_limit = 16'd16000;
            end
            1: begin
                period_samples = 16'd65535;
                tx_limit = 16'(7000 + draw(20000));
            end
            2: begin
                period_samples = 16'(8000 + draw(30000));
                tx_limit = 16'(draw(12000));
            end
            default: begin
                period_samples = 16'(5000 + draw(60000));
                tx_limit = 16'(draw(65536));
            end
        endcase

        // sixteen windows in range order need a long period
        if (windows == "order" && draw(4) != 0) begin
            period_samples = 16'd65535;
            tx_limit = 16'(7000 + draw(58000));
        end

        // a short reply delay and wide margins let a transmission meet the window placed just before.
        // the delay stays at or below the margin, so that near targets have windows starting before their slot
        if (windows == "near") begin
            margin = int'(draw(256));
            reply_delay = int'(draw(margin + 1));
        end else if (windows == "random" && draw(2) == 0) begin
            margin = int'(draw(256));
            reply_delay = margin + int'(draw(4000));
        end

        for (int stage = 0; stage < 8; stage++) begin
            pipe_valid[stage] = 1'b0;
            pipe_index[stage] = 10'd0;
            pipe_long[stage] = 1'b0;
            pipe_uf5[stage] = 1'b0;
            pipe_start[stage] = 17'd0;
            pipe_end[stage] = 17'd0;
            pipe_last[stage] = 1'b0;
        end

        $display("lockstep seed %0d windows %s restarts %0d registers %0d latency %0d in-beam %0d%% issue %0d%% period %0d tx_limit %0d reply_delay %0d margin %0d",
                 seed, windows, restarts, registers, latency, in_beam_percent, issue_percent, period_samples, tx_limit, reply_delay, margin);
    end

    // port comparison
    always @(negedge clk) begin
        if (checking) begin
            if ((^reference_ports) === 1'bx || (^design_ports) === 1'bx) begin
                differing++;
                $display("LOCKSTEP UNKNOWN at cycle %0d", cycle);
                report_ports();
                stop_run("unknown port value after reset");
            end else if (reference_ports !== design_ports) begin
                differing++;
                $display("LOCKSTEP DIFFERENCE at cycle %0d", cycle);
                report_ports();
                stop_run("the packers differ at their ports");
            end
        end
    end

    // events seen in the reference
    always @(negedge clk) begin
        if (checking) begin
            commits += tally(u_previous.commit);
            defers += tally(u_previous.defer);
            jumps += tally(u_previous.select_jump);
            closes += tally(u_previous.close_period);
            replays += tally(u_previous.take_replay);
            stalls += tally(u_previous.current_valid & u_previous.sums_ready & u_previous.write_stall & u_previous.dwell_active & ~u_previous.plan_full & ~u_previous.close_period);
            list_drops += tally(u_previous.deferred_full_drop);
            plan_drops += tally(u_previous.plan_full & u_previous.current_valid);
            sixteenth += tally(u_previous.commit & (u_previous.placed_count == 5'd15));
            back_to_back += tally(u_previous.commit & u_previous.retire_commit);
            jump_takes += tally(u_previous.select_jump & (u_previous.take_new | u_previous.take_replay));
            new_takebacks += tally(u_previous.unread_new);
            replay_takebacks += tally(u_previous.unread_replay);
            replay_pushes += tally(u_previous.take_replay & u_previous.deferred_push);
            full_replays += tally(u_previous.take_replay & (u_previous.deferred_count == 6'd32));
            direct_takes += tally(u_previous.take_new & (u_previous.input_count == 4'd0));
            early_windows += tally(u_previous.commit & u_previous.reply_first[17]);
            if (int'(u_previous.input_count) > queue_peak) begin
                queue_peak = int'(u_previous.input_count);
            end
            if (u_previous.select_jump & u_previous.retire_commit & (u_previous.placed_count != 5'd0)) begin
                newest_transmit += tally(u_previous.transmit_meets[4'(u_previous.placed_count - 5'd1)]);
            end

            // the predictor counts on an input queue that never overflows
            if (int'(u_previous.input_count) + tally(u_previous.accept) - tally(u_previous.take_new) + tally(u_previous.unread_new) > 8) begin
                stop_run("stimulus overflowed the input queue, outside the protocol");
            end
        end
    end

    // stimulus, driven just after each rising edge
    initial begin
        #1;
        repeat (3) @(posedge clk);
        #1;
        rst_n = 1'b1;
        checking = 1'b1;

        while (cycle < cycles) begin
            @(posedge clk);
            #1;
            cycle++;

            // predictor output stage
            cand_valid = pipe_valid[latency - 1];
            screen_done = pipe_last[latency - 1];
            if (pipe_valid[latency - 1] || draw(2) == 0) begin
                cand_index = pipe_index[latency - 1];
                cand_long = pipe_long[latency - 1];
                cand_uf5 = pipe_uf5[latency - 1];
                cand_start = pipe_start[latency - 1];
                cand_end = pipe_end[latency - 1];
            end else begin
                // fields of an invalid cycle carry no meaning
                cand_index = 10'(draw(1024));
                cand_long = 1'(draw(2));
                cand_uf5 = 1'(draw(2));
                cand_start = 17'(draw(131072));
                cand_end = 17'(draw(131072));
            end

            for (int stage = 7; stage > 0; stage--) begin
                pipe_valid[stage] = pipe_valid[stage - 1];
                pipe_index[stage] = pipe_index[stage - 1];
                pipe_long[stage] = pipe_long[stage - 1];
                pipe_uf5[stage] = pipe_uf5[stage - 1];
                pipe_start[stage] = pipe_start[stage - 1];
                pipe_end[stage] = pipe_end[stage - 1];
                pipe_last[stage] = pipe_last[stage - 1];
            end
            pipe_valid[0] = 1'b0;
            pipe_last[0] = 1'b0;

            // screen reads, one a cycle while the packer gives credit, none in every 32nd cycle
            plan_start = 1'b0;
            if (screen_busy) begin
                if (screen_cycle % 32 != 31 && reference_credit && draw(100) < issue_percent) begin
                    make_window(read_fits, read_long, read_start, read_end);
                    pipe_valid[0] = read_fits & (draw(100) < in_beam_percent);
                    pipe_index[0] = 10'(read_count);
                    pipe_long[0] = read_long;
                    pipe_uf5[0] = 1'(draw(2));
                    pipe_start[0] = read_start;
                    pipe_end[0] = read_end;
                    pipe_last[0] = (read_count == targets - 1);
                    read_count++;
                    if (read_count == targets) begin
                        screen_busy = 1'b0;
                    end
                end
                screen_cycle++;
            end else if (start_waiting) begin
                if (start_gap == 0) begin
                    plan_start = 1'b1;
                    start_waiting = 1'b0;
                end else begin
                    start_gap--;
                end
            end

            // restart in mid-dwell, outside the protocol, aimed also at cycles that can commit
            if (restarts != 0 && !plan_start
                && (draw(RESTART_ODDS) == 0 || (u_previous.current_valid && u_previous.sums_ready && draw(DECISION_RESTART_ODDS) == 0))) begin
                plan_start = 1'b1;
                start_waiting = 1'b0;
                restarts_done++;
                busy_restarts += tally(u_previous.current_valid | (u_previous.input_count != 4'd0) | (u_previous.deferred_count != 6'd0));
            end

            if (plan_start) begin
                starts++;
                screen_busy = 1'b1;
                screen_cycle = 0;
                read_count = 0;
                dwell_cycles = 0;
                next_range = 0;
                case (draw(10))
                    0: targets = 1 + int'(draw(1024));
                    1, 2, 3, 4: targets = 1 + int'(draw(256));
                    default: targets = 1 + int'(draw(64));
                endcase
            end

            if (reference_done) begin
                dwells++;
                start_waiting = 1'b1;
                start_gap = (draw(8) == 0) ? int'(draw(200)) : int'(draw(4));
            end

            dwell_cycles++;
            if (dwell_cycles > DWELL_LIMIT) begin
                stop_run($sformatf("no dwell completed within %0d cycles", DWELL_LIMIT));
            end

            // register writes in mid-dwell
            if (registers != 0) begin
                if (draw(200) == 0) begin
                    tx_limit = 16'(draw(20000));
                end
                if (draw(2000) == 0 && period_samples > 16'd5100 && period_samples < 16'd65500) begin
                    period_samples = 16'(int'(period_samples) + int'(draw(64)) - 32);
                end
            end
        end

        @(negedge clk);
        checking = 1'b0;
        if (dwells == 0 || commits == 0) begin
            stop_run("the run completed no dwell or committed nothing");
        end
        if (restarts != 0 && restarts_done == 0) begin
            stop_run("restarts were asked for and none was made");
        end
        summary("PASS");
        $finish;
    end

endmodule
