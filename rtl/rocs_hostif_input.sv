module rocs_hostif_input (
    input  logic        hin_clk,
    input  logic        hin_rst_n,
    input  logic        scan_enable,
    input  logic        hin_valid,
    input  logic [15:0] hin_data,
    input  logic        reader_ready,
    input  logic [5:0]  read_pointer_gray,
    input  logic [4:0]  read_address,
    output logic [16:0] read_entry,
    output logic [5:0]  write_pointer_gray,
    output logic [3:0]  drop_count_gray
);

    typedef enum logic [1:0] {
        UNARMED,
        IDLE,
        ACCEPT,
        DISCARD
    } input_state_t;

    logic         pad_valid;
    logic [15:0]  pad_data;
    logic         word_valid;
    logic [15:0]  word_data;
    input_state_t state;
    logic [3:0]   word_count;
    logic [3:0]   packet_length;
    logic [3:0]   header_length;
    logic [5:0]   write_pointer;
    logic [5:0]   write_pointer_next;
    logic [3:0]   drop_count;
    logic [3:0]   drop_count_next;
    logic [16:0]  entries [32];
    logic         reader_ready_sync;
    logic [5:0]   read_pointer_sync;
    logic [5:0]   read_pointer;
    logic [5:0]   fill;
    logic [5:0]   room;
    logic         header;
    logic         admit;
    logic         write_word;
    logic [3:0]   written_count;
    logic [3:0]   written_length;

    // pad capture
    // both valid stages reset to 1, so the reset value never counts as the idle cycle that arms
    // the input and a packet already in flight at release is ignored whole
    always_ff @(posedge hin_clk or negedge hin_rst_n) begin
        if (!hin_rst_n) begin
            pad_valid <= 1'b1;
            pad_data <= '0;
            word_valid <= 1'b1;
            word_data <= '0;
        end else begin
            pad_valid <= hin_valid;
            pad_data <= hin_data;
            word_valid <= pad_valid;
            word_data <= pad_data;
        end
    end

    // pointers from the core side
    rocs_sync u_reader_ready_sync (
        .clk  (hin_clk),
        .rst_n(hin_rst_n),
        .d    (reader_ready),
        .q    (reader_ready_sync)
    );

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : gen_read_pointer_sync
        rocs_sync u_sync (
            .clk  (hin_clk),
            .rst_n(hin_rst_n),
            .d    (read_pointer_gray[bit_index]),
            .q    (read_pointer_sync[bit_index])
        );
    end

    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : gen_read_pointer_binary
        assign read_pointer[bit_index] = ^read_pointer_sync[5:bit_index];
    end

    // admission
    always_comb begin
        case (word_data[15:12])
            4'h1: header_length = 4'd9;
            4'h2: header_length = 4'd4;
            4'h3: header_length = 4'd3;
            default: header_length = 4'd1;
        endcase
    end

    assign fill = write_pointer - read_pointer;
    assign room = 6'd32 - fill;
    assign header = (state == IDLE) && word_valid;
    assign admit = header && ({2'b00, header_length} <= room);
    assign write_word = admit || (state == ACCEPT);
    assign written_count = header ? 4'd1 : word_count + 4'd1;
    assign written_length = header ? header_length : packet_length;
    assign write_pointer_next = write_pointer + 6'd1;
    assign drop_count_next = drop_count + 4'd1;

    // packet framing
    always_ff @(posedge hin_clk or negedge hin_rst_n) begin
        if (!hin_rst_n) begin
            state <= UNARMED;
        end else begin
            case (state)
                UNARMED: begin
                    if (!word_valid && reader_ready_sync) begin
                        state <= IDLE;
                    end
                end
                IDLE, ACCEPT: begin
                    if (word_valid) begin
                        if (!pad_valid) begin
                            state <= IDLE;
                        end else if (write_word && written_count != written_length) begin
                            state <= ACCEPT;
                        end else begin
                            state <= DISCARD;
                        end
                    end
                end
                default: begin
                    if (!pad_valid) begin
                        state <= IDLE;
                    end
                end
            endcase
        end
    end

    logic length_clk;

    rocs_clock_gate u_length_clock_gate (
        .clk        (hin_clk),
        .enable     (write_word || !hin_rst_n),
        .test_enable(scan_enable),
        .gated_clk  (length_clk)
    );

    always_ff @(posedge length_clk or negedge hin_rst_n) begin
        if (!hin_rst_n) begin
            word_count <= '0;
            packet_length <= '0;
        end else begin
            word_count <= written_count;
            packet_length <= written_length;
        end
    end

    // fifo write side
    // the last flag marks a word followed by an idle cycle. a word that reaches the packet
    // length without it was followed by more words, which the parser counts as malformed
    // one gate per word
    for (genvar word = 0; word < 32; word++) begin : gen_entry
        logic word_clk;

        logic [16:0] entry;

        rocs_clock_gate u_clock_gate (
            .clk        (hin_clk),
            .enable     ((write_word && (write_pointer[4:0] == 5'(word))) || !hin_rst_n),
            .test_enable(scan_enable),
            .gated_clk  (word_clk)
        );

        always_ff @(posedge word_clk) begin
            entry <= {~pad_valid, word_data};
        end

        assign entries[word] = entry;
    end

    logic pointer_clk;
    logic drop_clk;

    rocs_clock_gate u_pointer_clock_gate (
        .clk        (hin_clk),
        .enable     (write_word || !hin_rst_n),
        .test_enable(scan_enable),
        .gated_clk  (pointer_clk)
    );

    always_ff @(posedge pointer_clk or negedge hin_rst_n) begin
        if (!hin_rst_n) begin
            write_pointer <= '0;
            write_pointer_gray <= '0;
        end else begin
            write_pointer <= write_pointer_next;
            write_pointer_gray <= write_pointer_next ^ (write_pointer_next >> 1);
        end
    end

    // whole-packet drops
    rocs_clock_gate u_drop_clock_gate (
        .clk        (hin_clk),
        .enable     ((header && !admit) || !hin_rst_n),
        .test_enable(scan_enable),
        .gated_clk  (drop_clk)
    );

    always_ff @(posedge drop_clk or negedge hin_rst_n) begin
        if (!hin_rst_n) begin
            drop_count <= '0;
            drop_count_gray <= '0;
        end else begin
            drop_count <= drop_count_next;
            drop_count_gray <= drop_count_next ^ (drop_count_next >> 1);
        end
    end

    assign read_entry = entries[read_address];

endmodule
