module rocs_hostif_output (
    input  logic        clk,
    input  logic        rst_n,
    input  logic        scan_enable,
    input  logic [9:0]  queue_write_pointer,
    output logic [9:0]  queue_read_pointer,
    output logic        b_men,
    output logic        b_ren,
    output logic [8:0]  b_addr,
    input  logic [31:0] b_dout,
    output logic        hout_valid,
    output logic [15:0] hout_data
);

    logic        fetch_stage;
    logic        word_stage;
    logic [31:0] dout_word;
    logic [31:0] buffer_words [2];
    logic        buffer_head;
    logic        buffer_tail;
    logic [1:0]  buffer_count;
    logic [2:0]  outstanding;
    logic        issue;
    logic        pop;
    logic [31:0] head_word;
    logic [6:0]  report_length;
    logic [6:0]  words_left;
    logic        low_pending;
    logic        gap;
    logic [15:0] low_half;

    // queue reads
    // two words in flight or buffered cover the three-cycle read latency at one word every two
    // cycles
    assign outstanding = {2'd0, b_men} + {2'd0, fetch_stage} + {2'd0, word_stage} + {1'd0, buffer_count};
    assign issue = (queue_read_pointer != queue_write_pointer) && (outstanding < 3'd2 + {2'd0, pop});
    assign b_ren = b_men;

    logic        issue_clk;
    logic        dout_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            b_men <= 1'b0;
            fetch_stage <= 1'b0;
            word_stage <= 1'b0;
        end else begin
            b_men <= issue;
            fetch_stage <= b_men;
            word_stage <= fetch_stage;
        end
    end

    rocs_clock_gate u_issue_clock_gate (
        .clk        (clk),
        .enable     (issue || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (issue_clk)
    );

    always_ff @(posedge issue_clk or negedge rst_n) begin
        if (!rst_n) begin
            queue_read_pointer <= '0;
            b_addr <= '0;
        end else begin
            b_addr <= queue_read_pointer[8:0];
            queue_read_pointer <= queue_read_pointer + 10'd1;
        end
    end

    // taken only for the word stage, the one cycle that reads it
    rocs_clock_gate u_dout_clock_gate (
        .clk        (clk),
        .enable     (fetch_stage || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (dout_clk)
    );

    always_ff @(posedge dout_clk or negedge rst_n) begin
        if (!rst_n) begin
            dout_word <= '0;
        end else begin
            dout_word <= b_dout;
        end
    end

    // word buffer
    assign head_word = buffer_words[buffer_head];

    for (genvar word = 0; word < 2; word++) begin : gen_buffer
        logic        word_clk;
        logic [31:0] buffer_word;

        rocs_clock_gate u_clock_gate (
            .clk        (clk),
            .enable     ((word_stage && (buffer_tail == 1'(word))) || !rst_n),
            .test_enable(scan_enable),
            .gated_clk  (word_clk)
        );

        always_ff @(posedge word_clk) begin
            buffer_word <= dout_word;
        end

        assign buffer_words[word] = buffer_word;
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            buffer_head <= 1'b0;
            buffer_tail <= 1'b0;
            buffer_count <= '0;
        end else begin
            if (word_stage) begin
                buffer_tail <= !buffer_tail;
            end
            if (pop) begin
                buffer_head <= !buffer_head;
            end
            buffer_count <= buffer_count + {1'd0, word_stage} - {1'd0, pop};
        end
    end

    // report framing
    always_comb begin
        if (head_word[31:28] == 4'd1) begin
            report_length = head_word[12] ? (head_word[24] ? 7'd120 : 7'd64) : 7'd8;
        end else if (head_word[31:28] == 4'd3) begin
            report_length = 7'd4;
        end else begin
            report_length = 7'd2;
        end
    end

    assign pop = !low_pending && !gap && (buffer_count != 2'd0);

    // host words
    // these registers sit at the east pads and end scan chains 0 to 5, so hout_valid and
    // hout_data must be driven by them with nothing in between
    logic        half_clk;

    rocs_clock_gate u_half_clock_gate (
        .clk        (clk),
        .enable     (pop || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (half_clk)
    );

    always_ff @(posedge half_clk or negedge rst_n) begin
        if (!rst_n) begin
            low_half <= '0;
            words_left <= '0;
        end else begin
            low_half <= head_word[15:0];
            words_left <= (words_left == 7'd0) ? report_length - 7'd1 : words_left - 7'd1;
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            hout_valid <= 1'b0;
            hout_data <= '0;
            low_pending <= 1'b0;
            gap <= 1'b0;
        end else if (low_pending) begin
            hout_valid <= 1'b1;
            hout_data <= low_half;
            low_pending <= 1'b0;
            gap <= (words_left == 7'd0);
        end else if (pop) begin
            hout_valid <= 1'b1;
            hout_data <= head_word[31:16];
            low_pending <= 1'b1;
        end else begin
            hout_valid <= 1'b0;
            gap <= 1'b0;
        end
    end

endmodule
