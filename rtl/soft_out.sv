// Soft-bit port

module soft_out #(
    parameter int ENGINES = 2
) (
    input  logic                     clock,
    input  logic                     core_reset,
    input  logic                     scan_en,

    input  logic [ENGINES-1:0]       engine_start,
    input  logic [ENGINES-1:0]       pass2_request,
    output logic [ENGINES-1:0]       pass2_grant,
    output logic                     room,

    input  logic [ENGINES-1:0]       word_valid,
    input  logic [ENGINES-1:0][23:0] word_llr,
    input  logic [ENGINES-1:0][1:0]  word_count,
    input  logic [ENGINES-1:0]       word_first,
    input  logic [ENGINES-1:0]       word_last,
    input  logic [ENGINES-1:0][3:0]  word_tag,

    output logic                     soft_valid,
    input  logic                     soft_ready,
    output logic [23:0]              soft_llr,
    output logic [1:0]               soft_count,
    output logic                     soft_first,
    output logic                     soft_last,
    output logic [3:0]               soft_tag,

    output logic                     sent_word,
    output logic                     sent_burst
);

    localparam int DEPTH = 16;
    localparam int ROOM_FILL = 4;

    logic [ENGINES-1:0][ENGINES-1:0] older;
    logic [ENGINES-1:0]              winner;
    logic                            last_seen;
    logic                            pass_done;
    logic                            release_grant;
    logic                            write;
    logic [31:0]                     write_word;
    logic [DEPTH-1:0][31:0]          fifo_word;
    logic [3:0]                      write_pointer;
    logic [3:0]                      read_pointer;
    logic [4:0]                      fill;
    logic [4:0]                      fill_next;
    logic                            pop;
    logic [31:0]                     head_word;
    logic                            skid_valid;
    logic [31:0]                     skid_word;
    logic                            skid_clock;
    logic                            output_load;
    logic                            output_new;
    logic [31:0]                     output_word;

    // Track burst age in the order engines are started
    // The estimator starts engines in arrival order, so the engine started earlier holds the older burst.
    always_ff @(posedge clock) begin
        for (int first = 0; first < ENGINES; first++) begin
            for (int second = 0; second < ENGINES; second++) begin
                if (core_reset) begin
                    older[first][second] <= first < second;
                end else if (engine_start[first] && engine_start[second]) begin
                    older[first][second] <= first < second;
                end else if (engine_start[second]) begin
                    older[first][second] <= 1'b1;
                end else if (engine_start[first]) begin
                    older[first][second] <= 1'b0;
                end
            end
        end
    end

    // Pick the requester with the oldest burst
    always_comb begin
        for (int engine = 0; engine < ENGINES; engine++) begin
            winner[engine] = pass2_request[engine];
            for (int other = 0; other < ENGINES; other++) begin
                if (other != engine && pass2_request[other] && !older[engine][other]) begin
                    winner[engine] = 1'b0;
                end
            end
        end
    end

    // Hold the grant for the whole second pass
    // The grant ends only when the last word has arrived and the request has fallen, so the next burst can never interleave.
    assign pass_done = last_seen || |(pass2_grant & word_valid & word_last);
    assign release_grant = pass_done && !(|(pass2_grant & pass2_request));

    always_ff @(posedge clock) begin
        if (core_reset) begin
            pass2_grant <= '0;
            last_seen <= 1'b0;
        end else if (pass2_grant == '0) begin
            pass2_grant <= winner;
            last_seen <= 1'b0;
        end else if (release_grant) begin
            pass2_grant <= '0;
            last_seen <= 1'b0;
        end else begin
            last_seen <= pass_done;
        end
    end

    // Take the granted engine's word
    always_comb begin
        write = 1'b0;
        write_word = '0;
        for (int engine = 0; engine < ENGINES; engine++) begin
            if (pass2_grant[engine] && word_valid[engine]) begin
                write = 1'b1;
                write_word = write_word | {word_tag[engine], word_last[engine], word_first[engine], word_count[engine], word_llr[engine]};
            end
        end
    end

    // FIFO words, one clock gate each
    for (genvar entry = 0; entry < DEPTH; entry++) begin : g_entry

        logic        entry_clock;
        logic [31:0] stored_word;

        clock_gate u_entry_gate (
            .clock       (clock),
            .enable      (write && write_pointer == entry),
            .test_enable (scan_en),
            .gated_clock (entry_clock)
        );

        always_ff @(posedge entry_clock) begin
            stored_word <= write_word;
        end

        assign fifo_word[entry] = stored_word;

    end

    // Move a word towards the pins whenever the skid buffer is empty
    assign pop = fill != '0 && !skid_valid;
    assign head_word = fifo_word[read_pointer];
    assign fill_next = fill + 5'(write) - 5'(pop);

    // Pointers and room
    // Room is taken from the next fill, so that the 11 cycles of an engine's pipeline and this flop together never overrun the 16 words.
    always_ff @(posedge clock) begin
        if (core_reset) begin
            write_pointer <= '0;
            read_pointer <= '0;
            fill <= '0;
            room <= 1'b0;
        end else begin
            write_pointer <= write_pointer + 4'(write);
            read_pointer <= read_pointer + 4'(pop);
            fill <= fill_next;
            room <= fill_next <= 5'(ROOM_FILL);
        end
    end

    // Skid buffer
    // Its word follows the FIFO head while it is empty, so soft_ready reaches only its valid flag.
    clock_gate u_skid_gate (
        .clock       (clock),
        .enable      (!skid_valid),
        .test_enable (scan_en),
        .gated_clock (skid_clock)
    );

    always_ff @(posedge skid_clock) begin
        skid_word <= head_word;
    end

    assign output_load = !soft_valid || soft_ready;
    assign output_new = skid_valid || pop;
    assign output_word = skid_valid ? skid_word : head_word;

    always_ff @(posedge clock) begin
        if (core_reset) begin
            skid_valid <= 1'b0;
        end else if (skid_valid) begin
            skid_valid <= !output_load;
        end else begin
            skid_valid <= pop && !output_load;
        end
    end

    // East-pin flops
    always_ff @(posedge clock) begin
        if (core_reset) begin
            soft_valid <= 1'b0;
            soft_tag <= '0;
            soft_last <= 1'b0;
            soft_first <= 1'b0;
            soft_count <= '0;
            soft_llr <= '0;
        end else if (output_load) begin
            soft_valid <= output_new;
            if (output_new) begin
                {soft_tag, soft_last, soft_first, soft_count, soft_llr} <= output_word;
            end
        end
    end

    // Report words that moved
    always_ff @(posedge clock) begin
        if (core_reset) begin
            sent_word <= 1'b0;
            sent_burst <= 1'b0;
        end else begin
            sent_word <= soft_valid && soft_ready;
            sent_burst <= soft_valid && soft_ready && soft_last;
        end
    end

endmodule
