module rocs_hostif (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_enable,
    input  logic             hin_clk,
    input  logic             hin_rst_n,
    input  logic             hin_valid,
    input  logic [15:0]      hin_data,
    output logic             hout_valid,
    output logic [15:0]      hout_data,
    input  logic [2:0]       decoder_count,
    output logic             sequencer_enable,
    output logic             decoder_enable,
    output logic [15:0]      period_samples,
    output logic [15:0]      tx_limit,
    output logic [15:0]      reply_delay,
    output logic [7:0]       window_margin,
    output logic [9:0]       threshold,
    output logic [21:0]      uplink_fields,
    output logic             host_write_valid,
    output logic [9:0]       host_write_index,
    output logic [127:0]     host_write_data,
    input  logic             host_write_ready,
    output logic             screen_start,
    output logic [15:0]      beam_azimuth,
    output logic [15:0]      beam_half_width,
    output logic [15:0]      dwell_time,
    input  logic             screen_busy,
    input  logic             fill_free,
    input  logic             cand_range_drop,
    input  logic             dwell_done,
    input  logic [15:0]      screen_cycles,
    input  logic [15:0]      in_beam_count,
    input  logic [15:0]      commit_count,
    input  logic [15:0]      deferred_drops,
    input  logic [15:0]      plan_full_drops,
    input  logic [4:0]       periods_used,
    input  logic [15:0]      overrun_count,
    input  logic             preamble_overflow,
    output logic             match_valid,
    output logic [2:0]       match_decoder,
    output logic [23:0]      match_address,
    input  logic             match_ready,
    input  logic             match_found,
    input  logic [9:0]       match_index,
    input  logic [4:0]       done_valid,
    output logic [4:0]       done_ready,
    input  logic [4:0]       done_half,
    input  logic [4:0]       done_long,
    input  logic [4:0][31:0] done_time,
    input  logic [4:0][23:0] done_address,
    input  logic [4:0][9:0]  done_angle,
    input  logic [4:0][13:0] done_reference,
    output logic [4:0]       half_release,
    output logic [4:0]       assembler_select,
    output logic             rb_rd_men,
    output logic             rb_rd_ren,
    output logic [7:0]       rb_rd_addr,
    input  logic [4:0][31:0] rb_rd_dout,
    input  logic [4:0]       rb_write_busy,
    output logic             a_men,
    output logic             a_wen,
    output logic [8:0]       a_addr,
    output logic [31:0]      a_din,
    output logic             b_men,
    output logic             b_ren,
    output logic [8:0]       b_addr,
    input  logic [31:0]      b_dout
);

    logic        reader_ready;
    logic [5:0]  read_pointer_gray;
    logic [4:0]  read_address;
    logic [16:0] read_entry;
    logic [5:0]  write_pointer_gray;
    logic [3:0]  drop_count_gray;
    logic        screen_enable;
    logic        detail;
    logic        register_write;
    logic [7:0]  register_address;
    logic [21:0] register_write_data;
    logic [31:0] register_value;
    logic        report_request;
    logic        report_taken;
    logic        packet_taken;
    logic        malformed;
    logic        beam_drop;
    logic [3:0]  full_drops;
    logic        report_drop;
    logic [15:0] dwell_screen_cycles;
    logic [15:0] dwell_in_beam;
    logic [15:0] dwell_commits;
    logic [15:0] dwell_range_drops;
    logic [15:0] dwell_deferred_drops;
    logic [15:0] dwell_plan_drops;
    logic [4:0]  dwell_periods_used;
    logic [9:0]  queue_write_pointer;
    logic [9:0]  queue_read_pointer;

    rocs_hostif_input u_input (
        .hin_clk           (hin_clk),
        .hin_rst_n         (hin_rst_n),
        .scan_enable       (scan_enable),
        .hin_valid         (hin_valid),
        .hin_data          (hin_data),
        .reader_ready      (reader_ready),
        .read_pointer_gray (read_pointer_gray),
        .read_address      (read_address),
        .read_entry        (read_entry),
        .write_pointer_gray(write_pointer_gray),
        .drop_count_gray   (drop_count_gray)
    );

    rocs_hostif_parser u_parser (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_enable        (scan_enable),
        .write_pointer_gray (write_pointer_gray),
        .drop_count_gray    (drop_count_gray),
        .read_entry         (read_entry),
        .read_address       (read_address),
        .read_pointer_gray  (read_pointer_gray),
        .reader_ready       (reader_ready),
        .screen_enable      (screen_enable),
        .screen_busy        (screen_busy),
        .fill_free          (fill_free),
        .host_write_valid   (host_write_valid),
        .host_write_index   (host_write_index),
        .host_write_data    (host_write_data),
        .host_write_ready   (host_write_ready),
        .register_write     (register_write),
        .register_address   (register_address),
        .register_write_data(register_write_data),
        .report_request     (report_request),
        .report_taken       (report_taken),
        .screen_start       (screen_start),
        .beam_azimuth       (beam_azimuth),
        .beam_half_width    (beam_half_width),
        .dwell_time         (dwell_time),
        .packet_taken       (packet_taken),
        .malformed          (malformed),
        .beam_drop          (beam_drop),
        .full_drops         (full_drops)
    );

    rocs_hostif_registers u_registers (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .register_write      (register_write),
        .register_address    (register_address),
        .register_write_data (register_write_data),
        .register_value      (register_value),
        .decoder_count       (decoder_count),
        .screen_enable       (screen_enable),
        .sequencer_enable    (sequencer_enable),
        .detail              (detail),
        .decoder_enable      (decoder_enable),
        .period_samples      (period_samples),
        .tx_limit            (tx_limit),
        .reply_delay         (reply_delay),
        .window_margin       (window_margin),
        .threshold           (threshold),
        .uplink_fields       (uplink_fields),
        .packet_taken        (packet_taken),
        .full_drops          (full_drops),
        .malformed           (malformed),
        .beam_drop           (beam_drop),
        .report_drop         (report_drop),
        .preamble_overflow   (preamble_overflow),
        .cand_range_drop     (cand_range_drop),
        .overrun_count       (overrun_count),
        .screen_start        (screen_start),
        .dwell_done          (dwell_done),
        .screen_cycles       (screen_cycles),
        .in_beam_count       (in_beam_count),
        .commit_count        (commit_count),
        .deferred_drops      (deferred_drops),
        .plan_full_drops     (plan_full_drops),
        .periods_used        (periods_used),
        .dwell_screen_cycles (dwell_screen_cycles),
        .dwell_in_beam       (dwell_in_beam),
        .dwell_commits       (dwell_commits),
        .dwell_range_drops   (dwell_range_drops),
        .dwell_deferred_drops(dwell_deferred_drops),
        .dwell_plan_drops    (dwell_plan_drops),
        .dwell_periods_used  (dwell_periods_used)
    );

    rocs_hostif_assembler u_assembler (
        .clk                 (clk),
        .rst_n               (rst_n),
        .scan_enable         (scan_enable),
        .detail              (detail),
        .report_request      (report_request),
        .register_address    (register_address),
        .register_value      (register_value),
        .report_taken        (report_taken),
        .dwell_done          (dwell_done),
        .dwell_screen_cycles (dwell_screen_cycles),
        .dwell_in_beam       (dwell_in_beam),
        .dwell_commits       (dwell_commits),
        .dwell_range_drops   (dwell_range_drops),
        .dwell_deferred_drops(dwell_deferred_drops),
        .dwell_plan_drops    (dwell_plan_drops),
        .dwell_periods_used  (dwell_periods_used),
        .done_valid          (done_valid),
        .done_ready          (done_ready),
        .done_half           (done_half),
        .done_long           (done_long),
        .done_time           (done_time),
        .done_address        (done_address),
        .done_angle          (done_angle),
        .done_reference      (done_reference),
        .half_release        (half_release),
        .assembler_select    (assembler_select),
        .rb_rd_men           (rb_rd_men),
        .rb_rd_ren           (rb_rd_ren),
        .rb_rd_addr          (rb_rd_addr),
        .rb_rd_dout          (rb_rd_dout),
        .rb_write_busy       (rb_write_busy),
        .match_valid         (match_valid),
        .match_decoder       (match_decoder),
        .match_address       (match_address),
        .match_ready         (match_ready),
        .match_found         (match_found),
        .match_index         (match_index),
        .a_men               (a_men),
        .a_wen               (a_wen),
        .a_addr              (a_addr),
        .a_din               (a_din),
        .queue_write_pointer (queue_write_pointer),
        .queue_read_pointer  (queue_read_pointer),
        .report_drop         (report_drop)
    );

    rocs_hostif_output u_output (
        .clk                (clk),
        .rst_n              (rst_n),
        .scan_enable        (scan_enable),
        .queue_write_pointer(queue_write_pointer),
        .queue_read_pointer (queue_read_pointer),
        .b_men              (b_men),
        .b_ren              (b_ren),
        .b_addr             (b_addr),
        .b_dout             (b_dout),
        .hout_valid         (hout_valid),
        .hout_data          (hout_data)
    );

endmodule
