// Lane aligner

module lane_align (
    input  logic                  clock,
    input  logic                  core_reset,
    input  logic [3:0]            core_lane_clear,
    input  logic                  scan_en,
    input  logic [3:0][3:0]       write_pointer_gray,
    input  logic [3:0][7:0][17:0] buffer_words,
    input  logic [3:0]            overflow_toggle,
    output logic [3:0][3:0]       read_pointer_gray,
    output logic                  row_valid,
    output logic [3:0][15:0]      row_data,
    output logic [1:0]            row_kind,
    output logic                  aligned,
    output logic                  realign,
    output logic                  align_error,
    output logic [3:0]            overflow
);

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [1:0] KIND_IDLE = 2'd1;
    localparam logic [1:0] KIND_BROKEN = 2'd2;

    logic [3:0][3:0]  write_pointer_synchronized;
    logic [3:0][3:0]  read_pointer_binary;
    logic [3:0][3:0]  next_read_binary;
    logic [3:0]       word_available;
    logic [3:0]       head_load;
    logic [3:0]       head_clock;
    logic [3:0][17:0] head_word;
    logic [3:0]       head_valid;
    logic [3:0]       head_pop;
    logic [3:0]       marker_held;
    logic [3:0]       overflow_synchronized;
    logic [3:0]       overflow_previous;
    logic [3:0]       overflow_event;
    logic             lane_lost;
    logic             clear_seen;
    logic             all_valid;
    logic             all_marker;
    logic             any_marker;
    logic             all_data;
    logic             all_idle;
    logic             row_read;
    logic             row_gap;
    logic             row_clock;
    logic             searching;
    logic [3:0]       search_count;
    logic             search_timeout;
    logic             search_release;
    logic [5:0]       settle_count;
    logic             search_after_clear;
    logic             mixed_row;

    // Lane heads
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

        // Synchronize the write pointer
        sync_2ff #(
            .WIDTH (4)
        ) u_write_pointer_sync (
            .clock    (clock),
            .clear    (core_lane_clear[lane]),
            .data_in  (write_pointer_gray[lane]),
            .data_out (write_pointer_synchronized[lane])
        );

        // Advance the Gray read pointer
        assign read_pointer_binary[lane][3] = read_pointer_gray[lane][3];
        assign read_pointer_binary[lane][2] = read_pointer_binary[lane][3] ^ read_pointer_gray[lane][2];
        assign read_pointer_binary[lane][1] = read_pointer_binary[lane][2] ^ read_pointer_gray[lane][1];
        assign read_pointer_binary[lane][0] = read_pointer_binary[lane][1] ^ read_pointer_gray[lane][0];
        assign next_read_binary[lane] = read_pointer_binary[lane] + 4'd1;

        assign word_available[lane] = write_pointer_synchronized[lane] != read_pointer_gray[lane];
        assign head_load[lane] = word_available[lane] && (!head_valid[lane] || head_pop[lane]);

        always_ff @(posedge clock) begin
            if (core_lane_clear[lane]) begin
                read_pointer_gray[lane] <= 4'd0;
            end else if (head_load[lane]) begin
                read_pointer_gray[lane] <= next_read_binary[lane] ^ (next_read_binary[lane] >> 1);
            end
        end

        // Take the head word only where the synchronized write pointer covers it
        clock_gate u_head_gate (
            .clock       (clock),
            .enable      (head_load[lane]),
            .test_enable (scan_en),
            .gated_clock (head_clock[lane])
        );

        logic [17:0] head_register;

        always_ff @(posedge head_clock[lane]) begin
            head_register <= buffer_words[lane][read_pointer_binary[lane][2:0]];
        end

        assign head_word[lane] = head_register;

        always_ff @(posedge clock) begin
            if (core_lane_clear[lane]) begin
                head_valid[lane] <= 1'b0;
            end else if (head_load[lane]) begin
                head_valid[lane] <= 1'b1;
            end else if (head_pop[lane]) begin
                head_valid[lane] <= 1'b0;
            end
        end

        assign marker_held[lane] = head_valid[lane] && head_word[lane][16] && head_word[lane][17];

        // Detect overflows
        sync_2ff u_overflow_sync (
            .clock    (clock),
            .clear    (core_lane_clear[lane]),
            .data_in  (overflow_toggle[lane]),
            .data_out (overflow_synchronized[lane])
        );

        always_ff @(posedge clock) begin
            if (core_lane_clear[lane]) begin
                overflow_previous[lane] <= 1'b0;
            end else begin
                overflow_previous[lane] <= overflow_synchronized[lane];
            end
        end

        assign overflow_event[lane] = overflow_synchronized[lane] ^ overflow_previous[lane];

    end

    // Classify the heads
    assign all_valid = &head_valid;
    assign all_marker = &marker_held;
    assign any_marker = |marker_held;
    assign all_data = &{head_word[3][16], head_word[2][16], head_word[1][16], head_word[0][16]};
    assign all_idle = !(|{head_word[3][16], head_word[2][16], head_word[1][16], head_word[0][16]});

    // Return to search on a lane clear or an overflow
    // The clear is taken through a flop to keep the reset tree out of the search logic. A row read in the first cycle of a clear holds only words written before the reset, and the realign pulse follows it.
    always_ff @(posedge clock) begin
        clear_seen <= |core_lane_clear;
    end

    assign lane_lost = clear_seen || |overflow_event;

    // Read a row at most every other cycle
    // Capture writes a row's two words in two cycles, so rows are never passed in successive cycles.
    assign row_read = aligned && all_valid && !row_gap && !lane_lost;

    // Search for the markers
    assign mixed_row = row_read && any_marker && !all_marker;
    assign search_timeout = !aligned && !lane_lost && searching && search_count == 4'd15;
    assign search_release = !aligned && !lane_lost && all_marker && !search_timeout;

    always_comb begin
        if (aligned) begin
            head_pop = {4{row_read}};
        end else if (lane_lost || search_timeout) begin
            head_pop = head_valid;
        end else if (search_release) begin
            head_pop = 4'b1111;
        end else begin
            head_pop = head_valid & ~marker_held;
        end
    end

    always_ff @(posedge clock) begin
        if (core_reset || aligned || lane_lost || search_timeout || search_release) begin
            searching <= 1'b0;
        end else if (any_marker) begin
            searching <= 1'b1;
        end
    end

    // Count cycles from the first held marker
    always_ff @(posedge clock) begin
        if (core_reset || !searching) begin
            search_count <= 4'd1;
        end else begin
            search_count <= search_count + 4'd1;
        end
    end

    // Count no error for the first search after a clear
    // Lanes leave a clear up to a few words apart, so the first marker row after it can be cut short in some lanes. A search that starts within 40 cycles of the end of a clear therefore times out without an alignment error.
    always_ff @(posedge clock) begin
        if (|core_lane_clear) begin
            settle_count <= 6'd40;
        end else if (settle_count != 6'd0) begin
            settle_count <= settle_count - 6'd1;
        end
    end

    always_ff @(posedge clock) begin
        if (core_reset) begin
            search_after_clear <= 1'b1;
        end else if (!searching && any_marker) begin
            search_after_clear <= settle_count != 6'd0;
        end
    end

    // Track alignment
    always_ff @(posedge clock) begin
        if (core_reset) begin
            aligned <= 1'b0;
        end else if (search_release) begin
            aligned <= 1'b1;
        end else if (lane_lost || mixed_row) begin
            aligned <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (core_reset) begin
            realign <= 1'b0;
            align_error <= 1'b0;
            overflow <= 4'd0;
        end else begin
            realign <= aligned && (lane_lost || mixed_row);
            align_error <= (search_timeout && !search_after_clear) || mixed_row;
            overflow <= overflow_event;
        end
    end

    // Pass rows to capture
    always_ff @(posedge clock) begin
        if (core_reset) begin
            row_gap <= 1'b0;
            row_valid <= 1'b0;
        end else begin
            row_gap <= row_read;
            row_valid <= row_read && !any_marker;
        end
    end

    clock_gate u_row_gate (
        .clock       (clock),
        .enable      (row_read),
        .test_enable (scan_en),
        .gated_clock (row_clock)
    );

    always_ff @(posedge row_clock) begin
        row_data <= {head_word[3][15:0], head_word[2][15:0], head_word[1][15:0], head_word[0][15:0]};
        if (all_data) begin
            row_kind <= KIND_DATA;
        end else if (all_idle) begin
            row_kind <= KIND_IDLE;
        end else begin
            row_kind <= KIND_BROKEN;
        end
    end

endmodule
