module rocs_core #(
    parameter int NUM_DECODERS = 3
) (
    input  logic        clk,
    input  logic        adc_clk,
    input  logic        hin_clk,
    input  logic        tck,
    input  logic        rst_n,
    input  logic        trst_n,
    input  logic        tms,
    input  logic        tdi,
    input  logic        test_mode,
    input  logic        scan_enable,
    input  logic [9:0]  adc_sum,
    input  logic [9:0]  adc_ratio,
    input  logic        hin_valid,
    input  logic [15:0] hin_data,
    output logic        hout_valid,
    output logic [15:0] hout_data,
    output logic        tx_clk,
    output logic [3:0]  tx_data,
    output logic        tdo,
    output logic        scan_out_adc,
    output logic        scan_out_hin
);

    // resets
    logic clk_rst_n;
    logic adc_rst_n;
    logic hin_rst_n;
    logic tck_rst_n;
    logic test_rst_n;
    logic tx_rst_n;
    logic tx_stop_n;

    // configuration
    logic        sequencer_enable;
    logic        decoder_enable;
    logic [15:0] period_samples;
    logic [15:0] tx_limit;
    logic [15:0] reply_delay;
    logic [7:0]  window_margin;
    logic [9:0]  threshold;
    logic [21:0] uplink_fields;

    // samples
    logic        sample_valid;
    logic [9:0]  sample_sum;
    logic [9:0]  sample_ratio;
    logic [31:0] sample_time;
    logic [15:0] overrun_count;

    // delay line
    logic        dl_a_men;
    logic        dl_a_wen;
    logic [7:0]  dl_a_addr;
    logic [31:0] dl_a_din;
    logic        dl_b_men;
    logic        dl_b_ren;
    logic [7:0]  dl_b_addr;
    logic [31:0] dl_b_dout;

    // target file
    logic         tf_men;
    logic         tf_wen;
    logic         tf_ren;
    logic [9:0]   tf_addr;
    logic [127:0] tf_din;
    logic [127:0] tf_dout;

    // screen and host writes
    logic         screen_start;
    logic [15:0]  beam_azimuth;
    logic [15:0]  beam_half_width;
    logic [15:0]  dwell_time;
    logic         screen_busy;
    logic         screen_done;
    logic         host_write_valid;
    logic [9:0]   host_write_index;
    logic [127:0] host_write_data;
    logic         host_write_ready;
    logic         seq_read_valid;
    logic [9:0]   seq_read_index;
    logic         seq_read_ready;
    logic [23:0]  seq_read_address;

    // candidates
    logic        cand_valid;
    logic [9:0]  cand_index;
    logic        cand_long;
    logic        cand_uf5;
    logic [16:0] cand_start;
    logic [16:0] cand_end;
    logic        cand_credit;
    logic        cand_range_drop;

    // plan
    logic        plan_ready;
    logic [4:0]  plan_period_count;
    logic [79:0] plan_entry_counts;
    logic        exec_select;
    logic        fill_select;
    logic        fill_free;
    logic        pw_men;
    logic        pw_wen;
    logic [8:0]  pw_addr;
    logic [31:0] pw_din;
    logic        pr_men;
    logic        pr_ren;
    logic [8:0]  pr_addr;
    logic        plan0_men;
    logic        plan0_wen;
    logic        plan0_ren;
    logic [8:0]  plan0_addr;
    logic [31:0] plan0_dout;
    logic        plan1_men;
    logic        plan1_wen;
    logic        plan1_ren;
    logic [8:0]  plan1_addr;
    logic [31:0] plan1_dout;

    // dwell status
    logic [15:0] screen_cycles;
    logic [15:0] in_beam_count;
    logic [15:0] commit_count;
    logic [15:0] deferred_drops;
    logic [15:0] plan_full_drops;
    logic [4:0]  periods_used;
    logic        dwell_done;

    // transmitter
    logic sequencer_tx_clk;

    // window match
    logic        match_valid;
    logic [2:0]  match_decoder;
    logic [23:0] match_address;
    logic        match_ready;
    logic        match_found;
    logic [9:0]  match_index;

    // decoders and reply buffers
    logic [NUM_DECODERS:0] claim;
    logic [4:0]            claim_valid;
    logic [4:0]            claim_pulse;
    logic [NUM_DECODERS-1:0] preamble_seen;
    logic [4:0]            done_valid;
    logic [4:0]            done_ready;
    logic [4:0]            done_half;
    logic [4:0]            done_long;
    logic [4:0][31:0]      done_time;
    logic [4:0][23:0]      done_address;
    logic [4:0][9:0]       done_angle;
    logic [4:0][13:0]      done_reference;
    logic [4:0]            half_release;
    logic [4:0]            assembler_select;
    logic                  rb_rd_men;
    logic                  rb_rd_ren;
    logic [7:0]            rb_rd_addr;
    logic [4:0][31:0]      rb_rd_dout;
    logic [4:0]            rb_write_busy;
    logic [4:0]            reply_buffer_present;
    logic                  preamble_overflow;

    // report queue
    logic        rq_a_men;
    logic        rq_a_wen;
    logic [8:0]  rq_a_addr;
    logic [31:0] rq_a_din;
    logic        rq_b_men;
    logic        rq_b_ren;
    logic [8:0]  rq_b_addr;
    logic [31:0] rq_b_dout;

    // test access and BIST
    logic         bist_start_toggle;
    logic         bist_abort_toggle;
    logic         bist_start_acknowledge;
    logic         bist_abort_acknowledge;
    logic         bist_hold;
    logic         bist_enable;
    logic         bist_running;
    logic         bist_done;
    logic         bist_pass;
    logic [9:0]   bist_fail;
    logic         target_file_bist_men;
    logic         target_file_bist_wen;
    logic         target_file_bist_ren;
    logic [9:0]   target_file_bist_addr;
    logic [63:0]  target_file_bist_din;
    logic         plan_bist_men;
    logic         plan_bist_wen;
    logic         plan_bist_ren;
    logic [8:0]   plan_bist_addr;
    logic [31:0]  plan_bist_din;
    logic         reply_buffer_bist_men;
    logic         reply_buffer_bist_wen;
    logic         reply_buffer_bist_ren;
    logic [7:0]   reply_buffer_bist_addr;
    logic [31:0]  reply_buffer_bist_din;
    logic         delay_line_bist_a_men;
    logic         delay_line_bist_a_wen;
    logic [7:0]   delay_line_bist_a_addr;
    logic [31:0]  delay_line_bist_a_din;
    logic         delay_line_bist_b_men;
    logic         delay_line_bist_b_ren;
    logic [7:0]   delay_line_bist_b_addr;
    logic         report_queue_bist_a_men;
    logic         report_queue_bist_a_wen;
    logic [8:0]   report_queue_bist_a_addr;
    logic [31:0]  report_queue_bist_a_din;
    logic         report_queue_bist_b_men;
    logic         report_queue_bist_b_ren;
    logic [8:0]   report_queue_bist_b_addr;

    // reset synchronizers
    rocs_reset_sync u_clk_reset_sync (
        .clk(clk),
        .reset_n(rst_n),
        .hold(bist_hold),
        .test_mode(test_mode),
        .reset_n_out(clk_rst_n)
    );

    rocs_reset_sync u_adc_reset_sync (
        .clk(adc_clk),
        .reset_n(rst_n),
        .hold(bist_hold),
        .test_mode(test_mode),
        .reset_n_out(adc_rst_n)
    );

    rocs_reset_sync u_hin_reset_sync (
        .clk(hin_clk),
        .reset_n(rst_n),
        .hold(bist_hold),
        .test_mode(test_mode),
        .reset_n_out(hin_rst_n)
    );

    rocs_reset_sync u_tck_reset_sync (
        .clk(tck),
        .reset_n(trst_n),
        .hold(1'b0),
        .test_mode(test_mode),
        .reset_n_out(tck_rst_n)
    );

    rocs_reset_sync u_test_reset_sync (
        .clk(clk),
        .reset_n(trst_n),
        .hold(1'b0),
        .test_mode(test_mode),
        .reset_n_out(test_rst_n)
    );

    // The divider stops 16 cycles after the chip reset and is reset one cycle later, so the
    // transmitter still sees tx_clk edges after tx_data has gone idle.
    rocs_reset_delay u_tx_reset_delay (
        .clk(clk),
        .reset_n(rst_n),
        .hold(bist_hold),
        .test_mode(test_mode),
        .stop_n_out(tx_stop_n),
        .reset_n_out(tx_rst_n)
    );

    // sample front end
    rocs_sfe u_sfe (
        .clk(clk),
        .rst_n(clk_rst_n),
        .scan_enable(scan_enable),
        .adc_clk(adc_clk),
        .adc_rst_n(adc_rst_n),
        .adc_sum(adc_sum),
        .adc_ratio(adc_ratio),
        .dl_a_men(dl_a_men),
        .dl_a_wen(dl_a_wen),
        .dl_a_addr(dl_a_addr),
        .dl_a_din(dl_a_din),
        .dl_b_men(dl_b_men),
        .dl_b_ren(dl_b_ren),
        .dl_b_addr(dl_b_addr),
        .dl_b_dout(dl_b_dout),
        .sample_valid(sample_valid),
        .sample_sum(sample_sum),
        .sample_ratio(sample_ratio),
        .sample_time(sample_time),
        .overrun_count(overrun_count)
    );

    rocs_sram_2p_256x32 u_delay_line (
        .a_clk(adc_clk),
        .a_men(dl_a_men),
        .a_wen(dl_a_wen),
        .a_addr(dl_a_addr),
        .a_din(dl_a_din),
        .b_clk(clk),
        .b_men(dl_b_men),
        .b_ren(dl_b_ren),
        .b_addr(dl_b_addr),
        .b_dout(dl_b_dout),
        .bist_clk(clk),
        .bist_en(bist_enable),
        .bist_a_men(delay_line_bist_a_men),
        .bist_a_wen(delay_line_bist_a_wen),
        .bist_a_addr(delay_line_bist_a_addr),
        .bist_a_din(delay_line_bist_a_din),
        .bist_b_men(delay_line_bist_b_men),
        .bist_b_ren(delay_line_bist_b_ren),
        .bist_b_addr(delay_line_bist_b_addr)
    );

    // decoders and reply buffers
    assign claim[0] = 1'b0;

    for (genvar index = 0; index < NUM_DECODERS; index++) begin : gen_decoder
        logic        rb_men;
        logic        rb_wen;
        logic        rb_ren;
        logic [7:0]  rb_addr;
        logic [31:0] rb_din;
        logic        assembler_owns;
        logic        buffer_men;
        logic        buffer_wen;
        logic        buffer_ren;
        logic [7:0]  buffer_addr;

        rocs_decoder u_decoder (
            .clk(clk),
            .rst_n(clk_rst_n),
            .scan_enable(scan_enable),
            .decoder_index(3'(index)),
            .sample_valid(sample_valid),
            .sample_sum(sample_sum),
            .sample_ratio(sample_ratio),
            .sample_time(sample_time),
            .enable(decoder_enable),
            .threshold(threshold),
            .claim_in(claim[index]),
            .claim_out(claim[index + 1]),
            .free_out(),
            .preamble_seen(preamble_seen[index]),
            .rb_men(rb_men),
            .rb_wen(rb_wen),
            .rb_ren(rb_ren),
            .rb_addr(rb_addr),
            .rb_din(rb_din),
            .done_valid(done_valid[index]),
            .done_ready(done_ready[index]),
            .done_half(done_half[index]),
            .done_long(done_long[index]),
            .done_time(done_time[index]),
            .done_address(done_address[index]),
            .done_angle(done_angle[index]),
            .done_reference(done_reference[index]),
            .half_release(half_release[index])
        );

        assign claim_pulse[index] = claim[index + 1] & ~claim[index];

        // A decoder write wins the port. The assembler sees it on rb_write_busy and
        // presents its read again in the next cycle.
        assign rb_write_busy[index] = rb_men & rb_wen;
        assign assembler_owns = assembler_select[index] & ~rb_write_busy[index];
        assign buffer_men = assembler_owns ? rb_rd_men : rb_men;
        assign buffer_wen = assembler_owns ? 1'b0 : rb_wen;
        assign buffer_ren = assembler_owns ? rb_rd_ren : rb_ren;
        assign buffer_addr = assembler_owns ? rb_rd_addr : rb_addr;
        assign reply_buffer_present[index] = 1'b1;

        rocs_sram_1p_256x32 u_reply_buffer (
            .clk(clk),
            .men(buffer_men),
            .wen(buffer_wen),
            .ren(buffer_ren),
            .addr(buffer_addr),
            .din(rb_din),
            .dout(rb_rd_dout[index]),
            .bist_en(bist_enable),
            .bist_men(reply_buffer_bist_men),
            .bist_wen(reply_buffer_bist_wen),
            .bist_ren(reply_buffer_bist_ren),
            .bist_addr(reply_buffer_bist_addr),
            .bist_din(reply_buffer_bist_din)
        );
    end

    // the report assembler and BIST engine have five decoder slots
    for (genvar index = NUM_DECODERS; index < 5; index++) begin : gen_unused
        assign done_valid[index] = 1'b0;
        assign done_half[index] = 1'b0;
        assign done_long[index] = 1'b0;
        assign done_time[index] = '0;
        assign done_address[index] = '0;
        assign done_angle[index] = '0;
        assign done_reference[index] = '0;
        assign rb_rd_dout[index] = '0;
        assign rb_write_busy[index] = 1'b0;
        assign claim_pulse[index] = 1'b0;
        assign reply_buffer_present[index] = 1'b0;
    end

    // the claim pulses and the overflow are registered at the end of the claim chain. they reach
    // the sequencer and the counter in the third cycle after the sample, before the next one
    always_ff @(posedge clk or negedge clk_rst_n) begin
        if (!clk_rst_n) begin
            claim_valid <= '0;
            preamble_overflow <= 1'b0;
        end else begin
            claim_valid <= claim_pulse;
            preamble_overflow <= preamble_seen[0] & decoder_enable & ~claim[NUM_DECODERS];
        end
    end

    // predictor and target file
    rocs_predictor u_predictor (
        .clk(clk),
        .rst_n(clk_rst_n),
        .scan_enable(scan_enable),
        .tf_men(tf_men),
        .tf_wen(tf_wen),
        .tf_ren(tf_ren),
        .tf_addr(tf_addr),
        .tf_din(tf_din),
        .tf_dout(tf_dout),
        .screen_start(screen_start),
        .beam_azimuth(beam_azimuth),
        .beam_half_width(beam_half_width),
        .dwell_time(dwell_time),
        .screen_busy(screen_busy),
        .screen_done(screen_done),
        .cand_valid(cand_valid),
        .cand_index(cand_index),
        .cand_long(cand_long),
        .cand_uf5(cand_uf5),
        .cand_start(cand_start),
        .cand_end(cand_end),
        .cand_credit(cand_credit),
        .cand_range_drop(cand_range_drop),
        .host_write_valid(host_write_valid),
        .host_write_index(host_write_index),
        .host_write_data(host_write_data),
        .host_write_ready(host_write_ready),
        .seq_read_valid(seq_read_valid),
        .seq_read_index(seq_read_index),
        .seq_read_ready(seq_read_ready),
        .seq_read_address(seq_read_address),
        .period_samples(period_samples),
        .reply_delay(reply_delay),
        .window_margin(window_margin)
    );

    rocs_sram_1p_1024x64 u_target_lo (
        .clk(clk),
        .men(tf_men),
        .wen(tf_wen),
        .ren(tf_ren),
        .addr(tf_addr),
        .din(tf_din[63:0]),
        .dout(tf_dout[63:0]),
        .bist_en(bist_enable),
        .bist_men(target_file_bist_men),
        .bist_wen(target_file_bist_wen),
        .bist_ren(target_file_bist_ren),
        .bist_addr(target_file_bist_addr),
        .bist_din(target_file_bist_din)
    );

    rocs_sram_1p_1024x64 u_target_hi (
        .clk(clk),
        .men(tf_men),
        .wen(tf_wen),
        .ren(tf_ren),
        .addr(tf_addr),
        .din(tf_din[127:64]),
        .dout(tf_dout[127:64]),
        .bist_en(bist_enable),
        .bist_men(target_file_bist_men),
        .bist_wen(target_file_bist_wen),
        .bist_ren(target_file_bist_ren),
        .bist_addr(target_file_bist_addr),
        .bist_din(target_file_bist_din)
    );

    // packer
    rocs_packer u_packer (
        .clk(clk),
        .rst_n(clk_rst_n),
        .scan_enable(scan_enable),
        .cand_valid(cand_valid),
        .cand_index(cand_index),
        .cand_long(cand_long),
        .cand_uf5(cand_uf5),
        .cand_start(cand_start),
        .cand_end(cand_end),
        .cand_credit(cand_credit),
        .plan_start(screen_start),
        .screen_done(screen_done),
        .plan_ready(plan_ready),
        .plan_period_count(plan_period_count),
        .plan_entry_counts(plan_entry_counts),
        .fill_select(fill_select),
        .pw_men(pw_men),
        .pw_wen(pw_wen),
        .pw_addr(pw_addr),
        .pw_din(pw_din),
        .period_samples(period_samples),
        .tx_limit(tx_limit),
        .screen_cycles(screen_cycles),
        .in_beam_count(in_beam_count),
        .commit_count(commit_count),
        .deferred_drops(deferred_drops),
        .plan_full_drops(plan_full_drops),
        .periods_used(periods_used),
        .dwell_done(dwell_done)
    );

    // plan ping-pong steering
    assign fill_select = ~exec_select;

    assign plan0_men = fill_select ? pr_men : pw_men;
    assign plan0_wen = fill_select ? 1'b0 : pw_wen;
    assign plan0_ren = fill_select ? pr_ren : 1'b0;
    assign plan0_addr = fill_select ? pr_addr : pw_addr;

    assign plan1_men = fill_select ? pw_men : pr_men;
    assign plan1_wen = fill_select ? pw_wen : 1'b0;
    assign plan1_ren = fill_select ? 1'b0 : pr_ren;
    assign plan1_addr = fill_select ? pw_addr : pr_addr;

    rocs_sram_1p_512x32 u_plan0 (
        .clk(clk),
        .men(plan0_men),
        .wen(plan0_wen),
        .ren(plan0_ren),
        .addr(plan0_addr),
        .din(pw_din),
        .dout(plan0_dout),
        .bist_en(bist_enable),
        .bist_men(plan_bist_men),
        .bist_wen(plan_bist_wen),
        .bist_ren(plan_bist_ren),
        .bist_addr(plan_bist_addr),
        .bist_din(plan_bist_din)
    );

    rocs_sram_1p_512x32 u_plan1 (
        .clk(clk),
        .men(plan1_men),
        .wen(plan1_wen),
        .ren(plan1_ren),
        .addr(plan1_addr),
        .din(pw_din),
        .dout(plan1_dout),
        .bist_en(bist_enable),
        .bist_men(plan_bist_men),
        .bist_wen(plan_bist_wen),
        .bist_ren(plan_bist_ren),
        .bist_addr(plan_bist_addr),
        .bist_din(plan_bist_din)
    );

    // sequencer and transmitter clock
    rocs_sequencer u_sequencer (
        .clk(clk),
        .rst_n(clk_rst_n),
        .scan_enable(scan_enable),
        .tx_rst_n(tx_rst_n),
        .tx_stop_n(tx_stop_n),
        .sequencer_enable(sequencer_enable),
        .period_samples(period_samples),
        .uplink_fields(uplink_fields),
        .plan_start(screen_start),
        .plan_ready(plan_ready),
        .plan_period_count(plan_period_count),
        .plan_entry_counts(plan_entry_counts),
        .exec_select(exec_select),
        .fill_free(fill_free),
        .pr_men(pr_men),
        .pr_ren(pr_ren),
        .pr_addr(pr_addr),
        .pr_dout0(plan0_dout),
        .pr_dout1(plan1_dout),
        .sample_valid(sample_valid),
        .sample_time(sample_time),
        .seq_read_valid(seq_read_valid),
        .seq_read_index(seq_read_index),
        .seq_read_ready(seq_read_ready),
        .seq_read_address(seq_read_address),
        .tx_clk(sequencer_tx_clk),
        .tx_data(tx_data),
        .claim_valid(claim_valid),
        .match_valid(match_valid),
        .match_decoder(match_decoder),
        .match_address(match_address),
        .match_ready(match_ready),
        .match_found(match_found),
        .match_index(match_index)
    );

    rocs_clock_buffer u_tx_clock_buffer (
        .clk_in(sequencer_tx_clk),
        .clk_out(tx_clk)
    );

    // packet interface and report queue
    rocs_hostif u_hostif (
        .clk(clk),
        .rst_n(clk_rst_n),
        .hin_clk(hin_clk),
        .hin_rst_n(hin_rst_n),
        .scan_enable(scan_enable),
        .hin_valid(hin_valid),
        .hin_data(hin_data),
        .hout_valid(hout_valid),
        .hout_data(hout_data),
        .decoder_count(3'(NUM_DECODERS)),
        .sequencer_enable(sequencer_enable),
        .decoder_enable(decoder_enable),
        .period_samples(period_samples),
        .tx_limit(tx_limit),
        .reply_delay(reply_delay),
        .window_margin(window_margin),
        .threshold(threshold),
        .uplink_fields(uplink_fields),
        .host_write_valid(host_write_valid),
        .host_write_index(host_write_index),
        .host_write_data(host_write_data),
        .host_write_ready(host_write_ready),
        .screen_start(screen_start),
        .beam_azimuth(beam_azimuth),
        .beam_half_width(beam_half_width),
        .dwell_time(dwell_time),
        .screen_busy(screen_busy),
        .fill_free(fill_free),
        .cand_range_drop(cand_range_drop),
        .dwell_done(dwell_done),
        .screen_cycles(screen_cycles),
        .in_beam_count(in_beam_count),
        .commit_count(commit_count),
        .deferred_drops(deferred_drops),
        .plan_full_drops(plan_full_drops),
        .periods_used(periods_used),
        .overrun_count(overrun_count),
        .preamble_overflow(preamble_overflow),
        .match_valid(match_valid),
        .match_decoder(match_decoder),
        .match_address(match_address),
        .match_ready(match_ready),
        .match_found(match_found),
        .match_index(match_index),
        .done_valid(done_valid),
        .done_ready(done_ready),
        .done_half(done_half),
        .done_long(done_long),
        .done_time(done_time),
        .done_address(done_address),
        .done_angle(done_angle),
        .done_reference(done_reference),
        .half_release(half_release),
        .assembler_select(assembler_select),
        .rb_rd_men(rb_rd_men),
        .rb_rd_ren(rb_rd_ren),
        .rb_rd_addr(rb_rd_addr),
        .rb_rd_dout(rb_rd_dout),
        .rb_write_busy(rb_write_busy),
        .a_men(rq_a_men),
        .a_wen(rq_a_wen),
        .a_addr(rq_a_addr),
        .a_din(rq_a_din),
        .b_men(rq_b_men),
        .b_ren(rq_b_ren),
        .b_addr(rq_b_addr),
        .b_dout(rq_b_dout)
    );

    rocs_sram_2p_512x32 u_report_queue (
        .a_clk(clk),
        .a_men(rq_a_men),
        .a_wen(rq_a_wen),
        .a_addr(rq_a_addr),
        .a_din(rq_a_din),
        .b_clk(clk),
        .b_men(rq_b_men),
        .b_ren(rq_b_ren),
        .b_addr(rq_b_addr),
        .b_dout(rq_b_dout),
        .bist_clk(clk),
        .bist_en(bist_enable),
        .bist_a_men(report_queue_bist_a_men),
        .bist_a_wen(report_queue_bist_a_wen),
        .bist_a_addr(report_queue_bist_a_addr),
        .bist_a_din(report_queue_bist_a_din),
        .bist_b_men(report_queue_bist_b_men),
        .bist_b_ren(report_queue_bist_b_ren),
        .bist_b_addr(report_queue_bist_b_addr)
    );

    // test access port and memory BIST
    rocs_tap u_tap (
        .tck(tck),
        .rst_n(tck_rst_n),
        .tms(tms),
        .tdi(tdi),
        .tdo(tdo),
        .bist_start_toggle(bist_start_toggle),
        .bist_abort_toggle(bist_abort_toggle),
        .bist_start_acknowledge(bist_start_acknowledge),
        .bist_abort_acknowledge(bist_abort_acknowledge),
        .bist_running(bist_running),
        .bist_done(bist_done),
        .bist_pass(bist_pass),
        .bist_fail(bist_fail)
    );

    rocs_mbist u_mbist (
        .clk(clk),
        .rst_n(test_rst_n),
        .scan_enable(scan_enable),
        .start_toggle(bist_start_toggle),
        .abort_toggle(bist_abort_toggle),
        .start_acknowledge(bist_start_acknowledge),
        .abort_acknowledge(bist_abort_acknowledge),
        .bist_hold(bist_hold),
        .bist_enable(bist_enable),
        .running(bist_running),
        .done(bist_done),
        .pass(bist_pass),
        .fail(bist_fail),
        .target_file_bist_men(target_file_bist_men),
        .target_file_bist_wen(target_file_bist_wen),
        .target_file_bist_ren(target_file_bist_ren),
        .target_file_bist_addr(target_file_bist_addr),
        .target_file_bist_din(target_file_bist_din),
        .target_lo_dout(tf_dout[63:0]),
        .target_hi_dout(tf_dout[127:64]),
        .plan_bist_men(plan_bist_men),
        .plan_bist_wen(plan_bist_wen),
        .plan_bist_ren(plan_bist_ren),
        .plan_bist_addr(plan_bist_addr),
        .plan_bist_din(plan_bist_din),
        .plan0_dout(plan0_dout),
        .plan1_dout(plan1_dout),
        .reply_buffer_bist_men(reply_buffer_bist_men),
        .reply_buffer_bist_wen(reply_buffer_bist_wen),
        .reply_buffer_bist_ren(reply_buffer_bist_ren),
        .reply_buffer_bist_addr(reply_buffer_bist_addr),
        .reply_buffer_bist_din(reply_buffer_bist_din),
        .reply_buffer_dout(rb_rd_dout),
        .reply_buffer_present(reply_buffer_present),
        .delay_line_bist_a_men(delay_line_bist_a_men),
        .delay_line_bist_a_wen(delay_line_bist_a_wen),
        .delay_line_bist_a_addr(delay_line_bist_a_addr),
        .delay_line_bist_a_din(delay_line_bist_a_din),
        .delay_line_bist_b_men(delay_line_bist_b_men),
        .delay_line_bist_b_ren(delay_line_bist_b_ren),
        .delay_line_bist_b_addr(delay_line_bist_b_addr),
        .delay_line_dout(dl_b_dout),
        .report_queue_bist_a_men(report_queue_bist_a_men),
        .report_queue_bist_a_wen(report_queue_bist_a_wen),
        .report_queue_bist_a_addr(report_queue_bist_a_addr),
        .report_queue_bist_a_din(report_queue_bist_a_din),
        .report_queue_bist_b_men(report_queue_bist_b_men),
        .report_queue_bist_b_ren(report_queue_bist_b_ren),
        .report_queue_bist_b_addr(report_queue_bist_b_addr),
        .report_queue_dout(rq_b_dout)
    );

    // Scan outputs of chains 6 and 7 are tied low here. The scan stitcher connects them to the
    // last flop of each chain.
    assign scan_out_adc = 1'b0;
    assign scan_out_hin = 1'b0;

endmodule
