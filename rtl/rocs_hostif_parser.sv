module rocs_hostif_parser (
    input  logic         clk,
    input  logic         rst_n,
    input  logic         scan_enable,
    input  logic [5:0]   write_pointer_gray,
    input  logic [3:0]   drop_count_gray,
    input  logic [16:0]  read_entry,
    output logic [4:0]   read_address,
    output logic [5:0]   read_pointer_gray,
    output logic         reader_ready,
    input  logic         screen_enable,
    input  logic         screen_busy,
    input  logic         fill_free,
    output logic         host_write_valid,
    output logic [9:0]   host_write_index,
    output logic [127:0] host_write_data,
    input  logic         host_write_ready,
    output logic         register_write,
    output logic [7:0]   register_address,
    output logic [21:0]  register_write_data,
    output logic         report_request,
    input  logic         report_taken,
    output logic         screen_start,
    output logic [15:0]  beam_azimuth,
    output logic [15:0]  beam_half_width,
    output logic [15:0]  dwell_time,
    output logic         packet_taken,
    output logic         malformed,
    output logic         beam_drop,
    output logic [3:0]   full_drops
);

    localparam logic [3:0] TARGET = 4'h1;
    localparam logic [3:0] BEAM = 4'h2;
    localparam logic [3:0] WRITE = 4'h3;
    localparam logic [3:0] READ = 4'h4;

    logic [5:0]   write_pointer_sync;
    logic [5:0]   write_pointer;
    logic [5:0]   read_pointer;
    logic [5:0]   read_pointer_next;
    logic [3:0]   drop_count_sync;
    logic [3:0]   drop_count;
    logic [3:0]   drop_count_seen;
    logic         entry_valid;
    logic         entry_last;
    logic [15:0]  entry_data;
    logic         pop;
    logic         consume;
    logic [3:0]   word_count;
    logic [3:0]   packet_length;
    logic [3:0]   entry_length;
    logic         entry_known;
    logic [3:0]   header_type;
    logic [9:0]   header_field;
    logic [111:0] payload;
    logic [127:0] payload_next;
    logic         at_length;
    logic         packet_end;
    logic         complete;
    logic         apply_valid;
    logic [3:0]   apply_type;
    logic [9:0]   apply_field;
    logic [127:0] apply_payload;
    logic         apply_done;
    logic         beam_allowed;
    logic         beam_start;

    // fifo read side
    for (genvar bit_index = 0; bit_index < 6; bit_index++) begin : gen_write_pointer_sync
        rocs_sync u_sync (
            .clk  (clk),
            .rst_n(rst_n),
            .d    (write_pointer_gray[bit_index]),
            .q    (write_pointer_sync[bit_index])
        );
        assign write_pointer[bit_index] = ^write_pointer_sync[5:bit_index];
    end

    for (genvar bit_index = 0; bit_index < 4; bit_index++) begin : gen_drop_count_sync
        rocs_sync u_sync (
            .clk  (clk),
            .rst_n(rst_n),
            .d    (drop_count_gray[bit_index]),
            .q    (drop_count_sync[bit_index])
        );
        assign drop_count[bit_index] = ^drop_count_sync[3:bit_index];
    end

    assign read_pointer_next = read_pointer + 6'd1;
    assign read_address = read_pointer[4:0];
    assign pop = (write_pointer != read_pointer) && (!entry_valid || consume);

    logic         pop_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            reader_ready <= 1'b0;
            drop_count_seen <= '0;
            full_drops <= '0;
        end else begin
            reader_ready <= 1'b1;
            drop_count_seen <= drop_count;
            full_drops <= drop_count - drop_count_seen;
        end
    end

    rocs_clock_gate u_pop_clock_gate (
        .clk        (clk),
        .enable     (pop || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (pop_clk)
    );

    // entry register
    // read_entry comes from hin_clk storage without a synchronizer. it is stable here because
    // the synchronized write pointer has already passed it
    always_ff @(posedge pop_clk or negedge rst_n) begin
        if (!rst_n) begin
            read_pointer <= '0;
            read_pointer_gray <= '0;
            entry_last <= 1'b0;
            entry_data <= '0;
        end else begin
            read_pointer <= read_pointer_next;
            read_pointer_gray <= read_pointer_next ^ (read_pointer_next >> 1);
            entry_last <= read_entry[16];
            entry_data <= read_entry[15:0];
        end
    end

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            entry_valid <= 1'b0;
        end else if (pop) begin
            entry_valid <= 1'b1;
        end else if (consume) begin
            entry_valid <= 1'b0;
        end
    end

    // packet collection
    always_comb begin
        case (entry_data[15:12])
            TARGET: entry_length = 4'd9;
            BEAM: entry_length = 4'd4;
            WRITE: entry_length = 4'd3;
            default: entry_length = 4'd1;
        endcase
    end

    assign entry_known = (entry_data[15:12] >= TARGET) && (entry_data[15:12] <= READ);
    assign at_length = (word_count == 4'd0) ? (entry_length == 4'd1) : (word_count + 4'd1 == packet_length);
    assign packet_end = entry_last || at_length;
    assign consume = entry_valid && !(apply_valid && packet_end);
    assign complete = consume && at_length && entry_last && (word_count != 4'd0 || entry_known);
    assign payload_next = {entry_data, payload};

    logic         header_clk;
    logic         payload_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            word_count <= '0;
        end else if (consume) begin
            if (packet_end) begin
                word_count <= 4'd0;
            end else begin
                word_count <= word_count + 4'd1;
            end
        end
    end

    rocs_clock_gate u_header_clock_gate (
        .clk        (clk),
        .enable     ((consume && (word_count == 4'd0)) || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (header_clk)
    );

    always_ff @(posedge header_clk or negedge rst_n) begin
        if (!rst_n) begin
            packet_length <= '0;
            header_type <= '0;
            header_field <= '0;
        end else begin
            header_type <= entry_data[15:12];
            header_field <= entry_data[9:0];
            packet_length <= entry_length;
        end
    end

    rocs_clock_gate u_payload_clock_gate (
        .clk        (clk),
        .enable     ((consume && (word_count != 4'd0)) || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (payload_clk)
    );

    always_ff @(posedge payload_clk or negedge rst_n) begin
        if (!rst_n) begin
            payload <= '0;
        end else begin
            payload <= payload_next[127:16];
        end
    end

    assign malformed = consume && packet_end && !complete;

    // apply stage
    assign host_write_valid = apply_valid && (apply_type == TARGET);
    assign host_write_index = apply_field;
    assign host_write_data = apply_payload;
    assign register_write = apply_valid && (apply_type == WRITE);
    assign register_address = apply_field[7:0];
    assign register_write_data = {apply_payload[101:96], apply_payload[127:112]};
    assign report_request = apply_valid && (apply_type == READ);
    assign beam_allowed = screen_enable && !screen_busy && fill_free;
    assign beam_start = apply_valid && (apply_type == BEAM) && beam_allowed;

    always_comb begin
        case (apply_type)
            TARGET: apply_done = host_write_ready;
            READ: apply_done = report_taken;
            default: apply_done = 1'b1;
        endcase
    end

    logic         apply_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_valid <= 1'b0;
        end else if (complete) begin
            apply_valid <= 1'b1;
        end else if (apply_valid && apply_done) begin
            apply_valid <= 1'b0;
        end
    end

    rocs_clock_gate u_apply_clock_gate (
        .clk        (clk),
        .enable     (complete || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (apply_clk)
    );

    always_ff @(posedge apply_clk or negedge rst_n) begin
        if (!rst_n) begin
            apply_type <= '0;
            apply_field <= '0;
            apply_payload <= '0;
        end else begin
            apply_type <= (word_count == 4'd0) ? entry_data[15:12] : header_type;
            apply_field <= (word_count == 4'd0) ? entry_data[9:0] : header_field;
            apply_payload <= payload_next;
        end
    end

    // counts
    assign packet_taken = apply_valid && apply_done && !(apply_type == BEAM && !beam_allowed);
    assign beam_drop = apply_valid && (apply_type == BEAM) && !beam_allowed;

    // screen start
    // a BEAM has four words, so the next one is applied three cycles after a screen start at
    // the earliest. screen_busy and fill_free must have changed by then
    logic         beam_clk;

    always_ff @(posedge clk or negedge rst_n) begin
        if (!rst_n) begin
            screen_start <= 1'b0;
        end else begin
            screen_start <= beam_start;
        end
    end

    rocs_clock_gate u_beam_clock_gate (
        .clk        (clk),
        .enable     (beam_start || !rst_n),
        .test_enable(scan_enable),
        .gated_clk  (beam_clk)
    );

    always_ff @(posedge beam_clk or negedge rst_n) begin
        if (!rst_n) begin
            beam_azimuth <= '0;
            beam_half_width <= '0;
            dwell_time <= '0;
        end else begin
            beam_azimuth <= apply_payload[95:80];
            beam_half_width <= apply_payload[111:96];
            dwell_time <= apply_payload[127:112];
        end
    end

endmodule
