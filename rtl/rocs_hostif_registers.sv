module rocs_hostif_registers (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic        register_write,
    input  logic [7:0]  register_address,
    input  logic [21:0] register_write_data,
    output logic [31:0] register_value,
    input  logic [2:0]  decoder_count,
    output logic        screen_enable,
    output logic        sequencer_enable,
    output logic        detail,
    output logic        decoder_enable,
    output logic [15:0] period_samples,
    output logic [15:0] tx_limit,
    output logic [15:0] reply_delay,
    output logic [7:0]  window_margin,
    output logic [9:0]  threshold,
    output logic [21:0] uplink_fields,
    input  logic        packet_taken,
    input  logic [3:0]  full_drops,
    input  logic        malformed,
    input  logic        beam_drop,
    input  logic        report_drop,
    input  logic        preamble_overflow,
    input  logic        cand_range_drop,
    input  logic [15:0] overrun_count,
    input  logic        screen_start,
    input  logic        dwell_done,
    input  logic [15:0] screen_cycles,
    input  logic [15:0] in_beam_count,
    input  logic [15:0] commit_count,
    input  logic [15:0] deferred_drops,
    input  logic [15:0] plan_full_drops,
    input  logic [4:0]  periods_used,
    output logic [15:0] dwell_screen_cycles,
    output logic [15:0] dwell_in_beam,
    output logic [15:0] dwell_commits,
    output logic [15:0] dwell_range_drops,
    output logic [15:0] dwell_deferred_drops,
    output logic [15:0] dwell_plan_drops,
    output logic [4:0]  dwell_periods_used
);

    localparam logic [31:0] ID_VALUE = 32'h524F4353;

    logic [15:0] packets;
    logic [15:0] drops_full;
    logic [15:0] drops_malformed;
    logic [15:0] drops_beam;
    logic [15:0] drops_deferred;
    logic [15:0] drops_range;
    logic [15:0] drops_plan;
    logic [15:0] drops_preamble;
    logic [15:0] drops_report;
    logic [15:0] range_drops_running;
    logic        packet_event;

    function automatic logic [15:0] saturating_add(input logic [15:0] count, input logic [15:0] increment);
        logic [16:0] sum;
        sum = {1'b0, count} + {1'b0, increment};
        return sum[15:0] | {16{sum[16]}};
    endfunction

    // configuration
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            screen_enable <= 1'b0;
            sequencer_enable <= 1'b0;
            detail <= 1'b0;
            decoder_enable <= 1'b0;
        end else if (register_write && (register_address == 8'h01)) begin
            screen_enable <= register_write_data[0];
            sequencer_enable <= register_write_data[1];
            detail <= register_write_data[2];
            decoder_enable <= register_write_data[3];
        end
    end

    // one gate per register of eight bits or more
    logic [7:2] write_clk;

    for (genvar address = 2; address < 8; address++) begin : gen_write_gate
        rocs_clock_gate u_clock_gate (
            .clk        (clk),
            .enable     ((register_write && (register_address == 8'(address))) || !rst_n),
            .test_enable(scan_enable),
            .gated_clk  (write_clk[address])
        );
    end

    always_ff @(posedge write_clk[2] or negedge rst_n) begin
        if (!rst_n) begin
            period_samples <= 16'd20000;
        end else begin
            period_samples <= register_write_data[15:0];
        end
    end

    always_ff @(posedge write_clk[3] or negedge rst_n) begin
        if (!rst_n) begin
            tx_limit <= 16'd16000;
        end else begin
            tx_limit <= register_write_data[15:0];
        end
    end

    always_ff @(posedge write_clk[4] or negedge rst_n) begin
        if (!rst_n) begin
            reply_delay <= 16'd2655;
        end else begin
            reply_delay <= register_write_data[15:0];
        end
    end

    always_ff @(posedge write_clk[5] or negedge rst_n) begin
        if (!rst_n) begin
            window_margin <= 8'd20;
        end else begin
            window_margin <= register_write_data[7:0];
        end
    end

    always_ff @(posedge write_clk[6] or negedge rst_n) begin
        if (!rst_n) begin
            threshold <= 10'd64;
        end else begin
            threshold <= register_write_data[9:0];
        end
    end

    always_ff @(posedge write_clk[7] or negedge rst_n) begin
        if (!rst_n) begin
            uplink_fields <= '0;
        end else begin
            uplink_fields <= register_write_data[21:0];
        end
    end

    // event counters
    // packet_taken comes late out of the report handshake, so packets are counted one cycle later
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_event <= 1'b0;
        end else begin
            packet_event <= packet_taken;
        end
    end

    // clocked only when counting, since adding zero holds a count
    logic [6:0]  count_event;
    logic [6:0]  count_clk;
    logic [15:0] count_step [7];
    logic [15:0] count_value [7];

    assign count_event = {report_drop, preamble_overflow, cand_range_drop, beam_drop, malformed, full_drops != 4'd0,
                          packet_event};
    assign count_step[0] = {15'd0, packet_event};
    assign count_step[1] = {12'd0, full_drops};
    assign count_step[2] = {15'd0, malformed};
    assign count_step[3] = {15'd0, beam_drop};
    assign count_step[4] = {15'd0, cand_range_drop};
    assign count_step[5] = {15'd0, preamble_overflow};
    assign count_step[6] = {15'd0, report_drop};

    for (genvar counter = 0; counter < 7; counter++) begin : gen_counter
        logic [15:0] count;

        rocs_clock_gate u_clock_gate (
            .clk        (clk),
            .enable     (count_event[counter] || !rst_n),
            .test_enable(scan_enable),
            .gated_clk  (count_clk[counter])
        );

        always_ff @(posedge count_clk[counter] or negedge rst_n) begin
            if (!rst_n) begin
                count <= '0;
            end else begin
                count <= saturating_add(count, count_step[counter]);
            end
        end

        assign count_value[counter] = count;
    end

    assign packets = count_value[0];
    assign drops_full = count_value[1];
    assign drops_malformed = count_value[2];
    assign drops_beam = count_value[3];
    assign drops_range = count_value[4];
    assign drops_preamble = count_value[5];
    assign drops_report = count_value[6];

    // dwell status
    // the packer's status counts cover one dwell, so they are added to the running counters
    // and held for the dwell report when the plan completes
    logic running_clk;
    logic dwell_clk;

    rocs_clock_gate u_running_clock_gate (
        .clk        (clk),
        .enable     (screen_start || cand_range_drop || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (running_clk)
    );

    always_ff @(posedge running_clk or negedge rst_n) begin
        if (!rst_n) begin
            range_drops_running <= '0;
        end else if (screen_start) begin
            range_drops_running <= '0;
        end else begin
            range_drops_running <= saturating_add(range_drops_running, 16'd1);
        end
    end

    rocs_clock_gate u_dwell_clock_gate (
        .clk        (clk),
        .enable     (dwell_done || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (dwell_clk)
    );

    always_ff @(posedge dwell_clk or negedge rst_n) begin
        if (!rst_n) begin
            drops_deferred <= '0;
            drops_plan <= '0;
            dwell_screen_cycles <= '0;
            dwell_in_beam <= '0;
            dwell_commits <= '0;
            dwell_range_drops <= '0;
            dwell_deferred_drops <= '0;
            dwell_plan_drops <= '0;
            dwell_periods_used <= '0;
        end else begin
            drops_deferred <= saturating_add(drops_deferred, deferred_drops);
            drops_plan <= saturating_add(drops_plan, plan_full_drops);
            dwell_screen_cycles <= screen_cycles;
            dwell_in_beam <= in_beam_count;
            dwell_commits <= commit_count;
            dwell_range_drops <= range_drops_running;
            dwell_deferred_drops <= deferred_drops;
            dwell_plan_drops <= plan_full_drops;
            dwell_periods_used <= periods_used;
        end
    end

    // read mux
    always_comb begin
        case (register_address)
            8'h00: register_value = ID_VALUE;
            8'h01: register_value = {28'd0, decoder_enable, detail, sequencer_enable, screen_enable};
            8'h02: register_value = {16'd0, period_samples};
            8'h03: register_value = {16'd0, tx_limit};
            8'h04: register_value = {16'd0, reply_delay};
            8'h05: register_value = {24'd0, window_margin};
            8'h06: register_value = {22'd0, threshold};
            8'h07: register_value = {10'd0, uplink_fields};
            8'h08: register_value = {29'd0, decoder_count};
            8'h10: register_value = {16'd0, packets};
            8'h11: register_value = {16'd0, drops_full};
            8'h12: register_value = {16'd0, drops_malformed};
            8'h13: register_value = {16'd0, drops_beam};
            8'h14: register_value = {16'd0, drops_deferred};
            8'h15: register_value = {16'd0, drops_range};
            8'h16: register_value = {16'd0, drops_plan};
            8'h17: register_value = {16'd0, drops_preamble};
            8'h18: register_value = {16'd0, drops_report};
            8'h19: register_value = {16'd0, overrun_count};
            8'h1A: register_value = {16'd0, dwell_screen_cycles};
            default: register_value = '0;
        endcase
    end

endmodule
