// Burst capture and page pool

module burst_capture #(
    parameter int ENGINES = 2
) (
    input  logic                    clock,
    input  logic                    core_reset,
    input  logic                    scan_en,
    input  logic                    capture_enable,
    input  logic                    row_valid,
    input  logic [3:0][15:0]        row_data,
    input  logic [1:0]              row_kind,
    input  logic                    realign,
    input  logic [ENGINES-1:0]      page_free_valid,
    input  logic [ENGINES-1:0][2:0] page_free_page,
    output logic                    write_enable,
    output logic [2:0]              write_page,
    output logic [8:0]              write_address,
    output logic [31:0]             write_data,
    output logic                    burst_start,
    output logic [3:0]              burst_tag,
    output logic [1:0]              burst_modulation,
    output logic [10:0]             burst_symbols,
    output logic [2:0]              burst_page0,
    output logic [2:0]              burst_page1,
    output logic [11:0]             samples_written,
    output logic                    burst_end,
    output logic                    burst_cancel,
    output logic                    burst_accepted,
    output logic                    burst_dropped,
    output logic                    burst_aborted,
    output logic                    header_error,
    output logic                    capturing
);

    localparam logic [1:0] KIND_DATA = 2'd0;
    localparam logic [15:0] HEADER_FIRST = 16'h1ACF;
    localparam logic [15:0] HEADER_LAST = 16'hFC1D;

    logic        data_row;
    logic        end_row;
    logic [15:0] format_word;
    logic        legal_header;
    logic        header_row;
    logic        accept;
    logic        skipping;
    logic        hunting;
    logic [3:0]  sequence_number;
    logic [9:0]  rows_left;
    logic [9:0]  row_count;
    logic        last_row;
    logic        second_page_row;
    logic        capture_row;
    logic [5:0]  page_busy;
    logic [5:0]  page_free;
    logic        page_found;
    logic [2:0]  page_found_number;
    logic        second_page_taken;
    logic        start_burst;
    logic        drop_at_header;
    logic        drop_at_second_page;
    logic        abort;
    logic        cancel;
    logic        write_row;
    logic [2:0]  row_page;
    logic        final_word;
    logic [5:0]  allocate_mask;
    logic [5:0]  release_mask;
    logic [5:0]  engine_free_mask;
    logic        pending_valid;
    logic        pending_final;
    logic [2:0]  pending_page;
    logic [8:0]  pending_address;
    logic [31:0] pending_data;
    logic        pending_clock;
    logic        write_next;
    logic        write_data_clock;

    // Classify the row
    assign data_row = row_valid && row_kind == KIND_DATA;
    assign end_row = row_valid && row_kind != KIND_DATA;
    assign format_word = row_data[1];

    assign legal_header = row_data[0] == HEADER_FIRST
                       && row_data[3] == HEADER_LAST
                       && row_data[2] == ~format_word
                       && format_word[15:14] != 2'd3
                       && format_word[13:11] == 3'd0
                       && format_word[10:7] != 4'd0
                       && (!format_word[10] || format_word[9:0] == 10'd0);

    assign header_row = data_row && !capturing && !skipping && legal_header;
    assign accept = header_row && capture_enable && !realign;

    // Find the lowest free page
    assign page_free = ~page_busy;

    always_comb begin
        page_found = 1'b0;
        page_found_number = 3'd0;
        for (int page = 5; page >= 0; page--) begin
            if (page_free[page]) begin
                page_found = 1'b1;
                page_found_number = 3'(page);
            end
        end
    end

    // Decide the row's outcome
    assign last_row = rows_left == 10'd1;
    assign capture_row = capturing && data_row;
    assign start_burst = accept && page_found;
    assign drop_at_header = accept && !page_found;
    assign drop_at_second_page = capture_row && second_page_row && !page_found && !realign;
    assign abort = capturing && (realign || end_row);
    assign cancel = drop_at_second_page || abort;
    assign write_row = capture_row && !realign && !drop_at_second_page;
    assign row_page = second_page_row ? page_found_number : (row_count[8] ? burst_page1 : burst_page0);

    // End an odd number of symbols on the first word of a half-filled row
    assign final_word = last_row && burst_symbols[0];

    // Track the capture state
    always_ff @(posedge clock) begin
        if (core_reset) begin
            capturing <= 1'b0;
            skipping <= 1'b0;
            hunting <= 1'b0;
        end else if (realign) begin
            capturing <= 1'b0;
            skipping <= 1'b0;
            hunting <= 1'b1;
        end else if (end_row) begin
            capturing <= 1'b0;
            skipping <= 1'b0;
            hunting <= 1'b0;
        end else if (data_row) begin
            if (capturing) begin
                capturing <= !last_row && !drop_at_second_page;
                skipping <= !last_row && drop_at_second_page;
            end else if (skipping) begin
                skipping <= !last_row;
            end else if (header_row) begin
                capturing <= start_burst;
                skipping <= drop_at_header;
                hunting <= 1'b0;
            end else begin
                hunting <= 1'b1;
            end
        end
    end

    // Count the burst's rows
    always_ff @(posedge clock) begin
        if (core_reset) begin
            rows_left <= 10'd0;
            row_count <= 10'd0;
            second_page_row <= 1'b0;
        end else if (header_row) begin
            rows_left <= 10'((format_word[10:0] + 11'd1) >> 1);
            row_count <= 10'd0;
            second_page_row <= 1'b0;
        end else if (data_row) begin
            rows_left <= rows_left - 10'd1;
            row_count <= row_count + 10'd1;
            second_page_row <= row_count == 10'd255;
        end
    end

    // Number the accepted headers
    always_ff @(posedge clock) begin
        if (core_reset) begin
            sequence_number <= 4'd0;
        end else if (accept) begin
            sequence_number <= sequence_number + 4'd1;
        end
    end

    // Hold the descriptor
    always_ff @(posedge clock) begin
        if (core_reset) begin
            burst_tag <= 4'd0;
            burst_modulation <= 2'd0;
            burst_symbols <= 11'd0;
            burst_page0 <= 3'd0;
        end else if (start_burst) begin
            burst_tag <= sequence_number;
            burst_modulation <= format_word[15:14];
            burst_symbols <= format_word[10:0];
            burst_page0 <= page_found_number;
        end
    end

    always_ff @(posedge clock) begin
        if (core_reset || start_burst) begin
            second_page_taken <= 1'b0;
            burst_page1 <= 3'd0;
        end else if (write_row && second_page_row) begin
            second_page_taken <= 1'b1;
            burst_page1 <= page_found_number;
        end
    end

    // Allocate and free pages
    // A burst frees its own pages when it is dropped or aborted, and the engines free theirs once pass 1 has read them.
    always_comb begin
        allocate_mask = 6'd0;
        if (start_burst || (write_row && second_page_row)) begin
            allocate_mask[page_found_number] = 1'b1;
        end
    end

    always_comb begin
        release_mask = 6'd0;
        if (cancel) begin
            release_mask[burst_page0] = 1'b1;
            if (second_page_taken) begin
                release_mask[burst_page1] = 1'b1;
            end
        end
    end

    always_comb begin
        engine_free_mask = 6'd0;
        for (int engine = 0; engine < ENGINES; engine++) begin
            if (page_free_valid[engine]) begin
                engine_free_mask[page_free_page[engine]] = 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (core_reset) begin
            page_busy <= 6'd0;
        end else begin
            page_busy <= (page_busy | allocate_mask) & ~release_mask & ~engine_free_mask;
        end
    end

    // Hold the second word of a row
    always_ff @(posedge clock) begin
        if (core_reset) begin
            pending_valid <= 1'b0;
        end else begin
            pending_valid <= write_row && !final_word;
        end
    end

    // Load the row on every data row under capture, since a row that is not written leaves pending_valid low
    clock_gate u_pending_gate (
        .clock       (clock),
        .enable      (capture_row),
        .test_enable (scan_en),
        .gated_clock (pending_clock)
    );

    always_ff @(posedge pending_clock) begin
        pending_final <= last_row;
        pending_page <= row_page;
        pending_address <= {row_count[7:0], 1'b1};
        pending_data <= {row_data[3], row_data[2]};
    end

    // Write two samples a word through port 0
    // Rows arrive at least two cycles apart, so the second word of a row never meets the next row.
    assign write_next = write_row || (pending_valid && !abort);

    always_ff @(posedge clock) begin
        if (core_reset) begin
            write_enable <= 1'b0;
        end else begin
            write_enable <= write_next;
        end
    end

    clock_gate u_write_gate (
        .clock       (clock),
        .enable      (capture_row || pending_valid),
        .test_enable (scan_en),
        .gated_clock (write_data_clock)
    );

    always_ff @(posedge write_data_clock) begin
        if (capture_row) begin
            write_page <= row_page;
            write_address <= {row_count[7:0], 1'b0};
            write_data <= {row_data[1], row_data[0]};
        end else begin
            write_page <= pending_page;
            write_address <= pending_address;
            write_data <= pending_data;
        end
    end

    // Count the samples that port 1 can read
    // The count moves with the write request, which reaches the macro at least one edge before a read issued in the next cycle.
    always_ff @(posedge clock) begin
        if (core_reset || start_burst) begin
            samples_written <= 12'd0;
        end else if (write_next) begin
            samples_written <= samples_written + 12'd2;
        end
    end

    // Pulse the burst events
    always_ff @(posedge clock) begin
        if (core_reset) begin
            burst_start <= 1'b0;
            burst_end <= 1'b0;
            burst_cancel <= 1'b0;
            burst_accepted <= 1'b0;
            burst_dropped <= 1'b0;
            burst_aborted <= 1'b0;
            header_error <= 1'b0;
        end else begin
            burst_start <= start_burst;
            burst_end <= (write_row && final_word) || (!write_row && pending_valid && !abort && pending_final);
            burst_cancel <= cancel;
            burst_accepted <= accept;
            burst_dropped <= drop_at_header || drop_at_second_page;
            burst_aborted <= abort;
            header_error <= data_row && !realign && !capturing && !skipping && !hunting && !legal_header;
        end
    end

endmodule
