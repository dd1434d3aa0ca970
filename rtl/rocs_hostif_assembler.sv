module rocs_hostif_assembler (
    input  logic             clk,
    input  logic             rst_n,
    input  logic             scan_enable,
    input  logic             detail,
    input  logic             report_request,
    input  logic [7:0]       register_address,
    input  logic [31:0]      register_value,
    output logic             report_taken,
    input  logic             dwell_done,
    input  logic [15:0]      dwell_screen_cycles,
    input  logic [15:0]      dwell_in_beam,
    input  logic [15:0]      dwell_commits,
    input  logic [15:0]      dwell_range_drops,
    input  logic [15:0]      dwell_deferred_drops,
    input  logic [15:0]      dwell_plan_drops,
    input  logic [4:0]       dwell_periods_used,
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
    output logic             match_valid,
    output logic [2:0]       match_decoder,
    output logic [23:0]      match_address,
    input  logic             match_ready,
    input  logic             match_found,
    input  logic [9:0]       match_index,
    output logic             a_men,
    output logic             a_wen,
    output logic [8:0]       a_addr,
    output logic [31:0]      a_din,
    output logic [9:0]       queue_write_pointer,
    input  logic [9:0]       queue_read_pointer,
    output logic             report_drop
);

    typedef enum logic [1:0] {
        IDLE,
        RECORDS,
        WORDS,
        DISCARD
    } assembler_state_t;

    typedef enum logic [1:0] {
        KIND_REGISTER,
        KIND_DWELL,
        KIND_REPLY
    } report_kind_t;

    assembler_state_t state;
    report_kind_t     kind;
    logic [8:0]       report_base;
    logic [6:0]       report_size;
    logic [2:0]       word_index;
    logic [2:0]       last_word_index;
    logic [31:0]      word;
    logic [7:0]       report_address;
    logic [31:0]      value_word;
    logic [2:0]       decoder;
    logic [31:0]      reply_time;
    logic             reply_long;
    logic             reply_half;
    logic             reply_detail;
    logic [9:0]       reply_angle;
    logic [13:0]      reply_reference;
    logic             matched;
    logic [9:0]       target_index;
    logic             match_done;
    logic             read_active;
    logic             read_served;
    logic [6:0]       read_index;
    logic [6:0]       record_count;
    logic             fetch_stage;
    logic             record_stage;
    logic [6:0]       record_index;
    logic [4:0][31:0] record_words;
    logic [31:0]      record;
    logic [111:0]     message;
    logic [127:0]     message_words;
    logic [6:0]       low_confidence;
    logic             records_finished;
    logic             reading_done;
    logic             discard_done;
    logic             dwell_pending;
    logic [4:0]       tracked;
    logic [4:0]       new_done;
    logic [4:0][4:0]  ahead;
    logic [4:0]       oldest;
    logic [2:0]       selected;
    logic [6:0]       request_size;
    logic [9:0]       queue_free;
    logic             request_fits;
    logic             take_register;
    logic             take_dwell;
    logic             take_reply;

    // decoder order
    assign new_done = done_valid & ~tracked & ~done_ready;

    for (genvar first = 0; first < 5; first++) begin : gen_age_row
        for (genvar second = first + 1; second < 5; second++) begin : gen_age_column
            logic earlier;

            // equal arrival leaves the lower index first
            always_ff @(posedge clk or negedge rst_n) begin
                if (!rst_n) begin
                    earlier <= 1'b1;
                end else if (new_done[second]) begin
                    earlier <= 1'b1;
                end else if (new_done[first]) begin
                    earlier <= 1'b0;
                end
            end

            assign ahead[first][second] = earlier;
            assign ahead[second][first] = !earlier;
        end

        assign ahead[first][first] = 1'b1;
        assign oldest[first] = tracked[first] && ((ahead[first] | ~tracked) == 5'h1F);
    end

    always_comb begin
        selected = 3'd0;
        for (int index = 4; index >= 0; index--) begin
            if (oldest[index]) begin
                selected = 3'(index);
            end
        end
    end

    // request choice
    assign queue_free = 10'd512 - (queue_write_pointer - queue_read_pointer);
    assign take_register = (state == IDLE) && report_request;
    assign take_dwell = (state == IDLE) && !report_request && dwell_pending;
    assign take_reply = (state == IDLE) && !report_request && !dwell_pending && (tracked != 5'd0);
    assign report_taken = take_register;

    always_comb begin
        if (report_request) begin
            request_size = 7'd2;
        end else if (dwell_pending) begin
            request_size = 7'd4;
        end else if (!detail) begin
            request_size = 7'd8;
        end else begin
            request_size = done_long[selected] ? 7'd120 : 7'd64;
        end
    end

    assign request_fits = {3'd0, request_size} <= queue_free;
    assign report_drop = (take_register || take_dwell || take_reply) && !request_fits;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            dwell_pending <= 1'b0;
            tracked <= '0;
            done_ready <= '0;
        end else begin
            dwell_pending <= dwell_done || (dwell_pending && !take_dwell);
            tracked <= (tracked | new_done) & ~(take_reply ? 5'(1 << selected) : 5'd0);
            done_ready <= take_reply ? 5'(1 << selected) : 5'd0;
        end
    end

    // report setup
    logic take_any;
    logic setup_clk;
    logic register_clk;
    logic reply_clk;

    assign take_any = take_register || take_dwell || take_reply;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            state <= IDLE;
        end else if (take_any) begin
            if (request_fits && take_reply) begin
                state <= RECORDS;
            end else if (take_reply) begin
                state <= DISCARD;
            end else if (request_fits) begin
                state <= WORDS;
            end
        end else if (discard_done) begin
            state <= IDLE;
        end else if (reading_done) begin
            state <= WORDS;
        end else if (state == WORDS && word_index == last_word_index) begin
            state <= IDLE;
        end
    end

    rocs_clock_gate u_setup_clock_gate (
        .clk        (clk),
        .enable     (take_any || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (setup_clk)
    );

    always_ff @(posedge setup_clk or negedge rst_n) begin
        if (!rst_n) begin
            kind <= KIND_REGISTER;
            report_base <= '0;
            report_size <= '0;
            last_word_index <= '0;
        end else begin
            report_base <= queue_write_pointer[8:0];
            report_size <= request_size;
            if (take_register) begin
                kind <= KIND_REGISTER;
                last_word_index <= 3'd1;
            end else if (take_dwell) begin
                kind <= KIND_DWELL;
                last_word_index <= 3'd3;
            end else begin
                kind <= KIND_REPLY;
                last_word_index <= 3'd7;
            end
        end
    end

    rocs_clock_gate u_register_clock_gate (
        .clk        (clk),
        .enable     (take_register || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (register_clk)
    );

    always_ff @(posedge register_clk or negedge rst_n) begin
        if (!rst_n) begin
            report_address <= '0;
            value_word <= '0;
        end else begin
            report_address <= register_address;
            value_word <= register_value;
        end
    end

    rocs_clock_gate u_reply_clock_gate (
        .clk        (clk),
        .enable     (take_reply || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (reply_clk)
    );

    always_ff @(posedge reply_clk or negedge rst_n) begin
        if (!rst_n) begin
            decoder <= '0;
            reply_long <= 1'b0;
            reply_half <= 1'b0;
            reply_detail <= 1'b0;
            reply_angle <= '0;
            reply_reference <= '0;
            reply_time <= '0;
            match_address <= '0;
        end else begin
            decoder <= selected;
            reply_long <= done_long[selected];
            reply_half <= done_half[selected];
            reply_detail <= detail;
            reply_angle <= done_angle[selected];
            reply_reference <= done_reference[selected];
            reply_time <= done_time[selected];
            match_address <= done_address[selected];
        end
    end

    // window match
    // every reply taken asks for its match, a dropped one too, because each answer removes the
    // oldest record of that decoder in the sequencer
    assign match_decoder = decoder;
    assign discard_done = (state == DISCARD) && match_ready;

    logic answer_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            match_valid <= 1'b0;
        end else begin
            match_valid <= take_reply;
        end
    end

    rocs_clock_gate u_answer_clock_gate (
        .clk        (clk),
        .enable     (take_reply || ((state == RECORDS) && match_ready) || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (answer_clk)
    );

    always_ff @(posedge answer_clk or negedge rst_n) begin
        if (!rst_n) begin
            match_done <= 1'b0;
            matched <= 1'b0;
            target_index <= '0;
        end else if (take_reply) begin
            match_done <= 1'b0;
            matched <= 1'b0;
            target_index <= '0;
        end else begin
            match_done <= 1'b1;
            matched <= match_found;
            target_index <= match_found ? match_index : 10'd0;
        end
    end

    // record reads
    // a read in a cycle where the decoder writes its own buffer is not served, so the same
    // address is presented again
    assign record_count = reply_long ? 7'd112 : 7'd56;
    assign read_served = read_active && !rb_write_busy[decoder];
    assign rb_rd_ren = rb_rd_men;
    assign rb_rd_men = read_active;
    assign rb_rd_addr = {reply_half, read_index};

    logic read_clk;
    logic words_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            fetch_stage <= 1'b0;
            record_stage <= 1'b0;
        end else begin
            fetch_stage <= read_served;
            record_stage <= fetch_stage;
        end
    end

    rocs_clock_gate u_read_clock_gate (
        .clk        (clk),
        .enable     ((take_reply && request_fits) || read_served || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (read_clk)
    );

    always_ff @(posedge read_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_active <= 1'b0;
            read_index <= '0;
        end else if (take_reply && request_fits) begin
            read_active <= 1'b1;
            read_index <= '0;
        end else begin
            if (read_index == record_count - 7'd1) begin
                read_active <= 1'b0;
            end
            read_index <= read_index + 7'd1;
        end
    end

    // taken only for the record stage, the one cycle that reads them
    rocs_clock_gate u_words_clock_gate (
        .clk        (clk),
        .enable     (fetch_stage || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (words_clk)
    );

    always_ff @(posedge words_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_words <= '0;
        end else begin
            record_words <= rb_rd_dout;
        end
    end

    // record collection
    assign record = record_words[decoder];
    assign records_finished = (record_index == record_count);
    assign reading_done = (state == RECORDS) && records_finished && match_done;

    logic collect_clk;

    rocs_clock_gate u_collect_clock_gate (
        .clk        (clk),
        .enable     (take_reply || record_stage || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (collect_clk)
    );

    always_ff @(posedge collect_clk or negedge rst_n) begin
        if (!rst_n) begin
            record_index <= '0;
            message <= '0;
            low_confidence <= '0;
        end else if (take_reply) begin
            record_index <= '0;
            message <= '0;
            low_confidence <= '0;
        end else begin
            record_index <= record_index + 7'd1;
            message <= {message[110:0], record[0]};
            low_confidence <= low_confidence + {6'd0, !record[1]};
        end
    end

    assign message_words = reply_long ? {message, 16'd0} : {message[55:0], 72'd0};

    // buffer select and release
    // a dropped reply keeps its half until the match answer, so a decoder never has more than
    // two claims waiting for their answers
    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            assembler_select <= '0;
            half_release <= '0;
        end else begin
            if (take_reply && request_fits) begin
                assembler_select <= 5'(1 << selected);
            end else if (reading_done) begin
                assembler_select <= '0;
            end
            if (discard_done || reading_done) begin
                half_release <= 5'(1 << decoder);
            end else begin
                half_release <= '0;
            end
        end
    end

    // header words
    always_comb begin
        case (kind)
            KIND_REGISTER: begin
                word = word_index[0] ? value_word : {4'd2, 20'd0, report_address};
            end
            KIND_DWELL: begin
                case (word_index[1:0])
                    2'd0: word = {4'd3, 12'd0, dwell_screen_cycles};
                    2'd1: word = {dwell_commits, dwell_in_beam};
                    2'd2: word = {dwell_range_drops, dwell_deferred_drops};
                    default: word = {dwell_plan_drops, 11'd0, dwell_periods_used};
                endcase
            end
            default: begin
                case (word_index)
                    3'd0: word = {4'd1, decoder, reply_long, matched, target_index, reply_detail, 5'd0,
                                  low_confidence};
                    3'd1: word = {8'd0, match_address};
                    3'd2: word = message_words[127:96];
                    3'd3: word = message_words[95:64];
                    3'd4: word = message_words[63:32];
                    3'd5: word = message_words[31:0];
                    3'd6: word = reply_time;
                    default: word = {reply_angle, reply_reference, 8'd0};
                endcase
            end
        endcase
    end

    // queue writes
    // per-bit records go in behind the eight header words as they arrive, and the header words
    // follow once every bit is known. the write pointer moves only after the last word, so the
    // output side never sees part of a report
    logic write_clk;
    logic pointer_clk;
    logic report_end;

    assign report_end = (state == WORDS) && (word_index == last_word_index);

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_index <= '0;
            a_men <= 1'b0;
            a_wen <= 1'b0;
        end else if (state == WORDS) begin
            a_men <= 1'b1;
            a_wen <= 1'b1;
            word_index <= word_index + 3'd1;
        end else begin
            a_men <= record_stage && reply_detail;
            a_wen <= record_stage && reply_detail;
            word_index <= '0;
        end
    end

    // taken only for a write, as the queue ignores them otherwise
    rocs_clock_gate u_write_clock_gate (
        .clk        (clk),
        .enable     ((state == WORDS) || record_stage || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (write_clk)
    );

    always_ff @(posedge write_clk or negedge rst_n) begin
        if (!rst_n) begin
            a_addr <= '0;
            a_din <= '0;
        end else if (state == WORDS) begin
            a_addr <= report_base + {6'd0, word_index};
            a_din <= word;
        end else begin
            a_addr <= report_base + 9'd8 + {2'd0, record_index};
            a_din <= record;
        end
    end

    rocs_clock_gate u_pointer_clock_gate (
        .clk        (clk),
        .enable     (report_end || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_write_pointer <= '0;
        end else begin
            queue_write_pointer <= queue_write_pointer + {3'd0, report_size};
        end
    end

endmodule
