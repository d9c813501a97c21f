// Correction engine

module correction_engine (
    input  logic        clock,
    input  logic        reset,
    input  logic        scan_enable,

    // Job from the estimator
    input  logic        engine_start,
    output logic        engine_idle,
    input  logic  [3:0] job_tag,
    input  logic  [1:0] job_modulation,
    input  logic [10:0] job_symbols,
    input  logic  [2:0] job_page0,
    input  logic  [2:0] job_page1,
    input  logic  [9:0] job_timing,
    input  logic [15:0] job_frequency,

    // Port 1 reads
    output logic        read_enable,
    output logic  [2:0] read_page,
    output logic  [8:0] read_address,
    input  logic [31:0] read_data,

    // Symbol macro writes
    output logic        symbol_write_enable,
    output logic  [8:0] symbol_write_address,
    output logic [31:0] symbol_write_data,
    output logic  [3:0] symbol_write_mask,

    // Page frees
    output logic        page_free_valid,
    output logic  [2:0] page_free_page,

    // Soft-bit port
    output logic        pass2_request,
    input  logic        pass2_grant,
    input  logic        room,
    output logic        word_valid,
    output logic [23:0] word_llr,
    output logic  [1:0] word_count,
    output logic        word_first,
    output logic        word_last,
    output logic  [3:0] word_tag,

    // Busy cycles for the counter
    output logic        busy,

    // Patterns and ring radii
    input  logic [63:0] unique_word,
    input  logic [31:0] pilot_pattern,
    input  logic  [9:0] radius_inner,
    input  logic  [9:0] radius_outer
);

    localparam logic  [2:0] SYMBOL_PAGE = 3'd6;
    localparam logic [10:0] FIRST_DATA_SYMBOL = 11'd32;

    typedef enum logic [1:0] {
        STATE_IDLE,
        STATE_FIRST_PASS,
        STATE_WAIT,
        STATE_SECOND_PASS
    } state_type;

    // Find the last data symbol before a pilot block
    function automatic logic before_pilot_block(input logic [10:0] symbol, input logic [2:0] blocks);
        before_pilot_block = symbol[6:0] == 7'd7 && symbol[10:7] != 4'd0 && symbol[10:7] <= {1'b0, blocks};
    endfunction

    // Step to the next data symbol, over a pilot block where one follows
    function automatic logic [10:0] next_data_symbol(input logic [10:0] symbol, input logic [2:0] blocks);
        if (before_pilot_block(symbol, blocks)) begin
            next_data_symbol = symbol + 11'd17;
        end else begin
            next_data_symbol = symbol + 11'd1;
        end
    endfunction

    // Table entry of minus a phase
    function automatic logic [9:0] negative_phase_entry(input logic [15:0] theta);
        negative_phase_entry = ~theta[15:6] + 10'(theta[5:0] == 6'd0);
    endfunction

    // Limit a derotated value to an 8-bit symbol
    function automatic logic [7:0] symbol_value(input logic signed [10:0] value);
        if (value > 11'sd127) begin
            symbol_value = 8'd127;
        end else if (value < -11'sd128) begin
            symbol_value = 8'h80;
        end else begin
            symbol_value = value[7:0];
        end
    endfunction

    state_type state;
    logic      start;
    logic      engine_clock;
    logic      clock_enable;

    // Job
    logic  [3:0] tag;
    logic  [1:0] modulation;
    logic [10:0] symbols;
    logic  [2:0] page0;
    logic  [2:0] page1;
    logic        timing_negative;
    logic  [7:0] mu;
    logic [15:0] frequency;
    logic  [2:0] pilot_blocks;
    logic [10:0] last_data_symbol;

    // Reads
    logic        first_fetch;
    logic        first_fetch_blank;
    logic        second_fetch;
    logic [10:0] fetch_word;
    logic        fetch_pause;
    logic [10:0] fetch_symbol;
    logic  [4:0] fetch_valid;
    logic  [4:0] fetch_blank;
    logic        free_pending;
    logic        arrival;
    logic [31:0] arrival_data;

    // First pass window
    logic [31:0] previous_word;
    logic [31:0] current_word;
    logic        window_started;
    logic [15:0] window [4];
    logic        in_phase_turn;
    logic        quadrature_turn;
    logic  [7:0] quadrature_samples [4];
    logic  [7:0] farrow_samples [4];

    // Interpolator and rotator
    logic               farrow_valid;
    logic signed [10:0] farrow_result;
    logic               farrow_quadrature;
    logic signed [10:0] in_phase_hold;
    logic        [15:0] oscillator_phase;
    logic               rotate_first;
    logic         [1:0] first_rotation_valid;
    logic signed [10:0] rotator_in_i;
    logic signed [10:0] rotator_in_q;
    logic signed [12:0] rotator_out_i;
    logic signed [12:0] rotator_out_q;
    logic         [9:0] table_index_in;
    logic               table_load;
    logic signed  [9:0] cosine;
    logic signed  [9:0] sine;

    // Symbols out of the first pass
    logic [10:0] output_symbol;
    logic  [7:0] symbol_i;
    logic  [7:0] symbol_q;
    logic  [2:0] output_block;
    logic  [6:0] output_offset;
    logic        unique_word_symbol;
    logic        pilot_symbol;
    logic        known_symbol;
    logic  [1:0] pattern;
    logic        segment_start;
    logic        segment_end;
    logic  [7:0] real_term_i;
    logic  [7:0] real_term_q;
    logic  [7:0] imaginary_term_q;
    logic  [7:0] imaginary_term_i;
    logic [15:0] real_base;
    logic [15:0] imaginary_base;
    logic signed [15:0] pilot_real;
    logic signed [15:0] pilot_imaginary;
    logic        cordic_start;
    logic        cordic_done;
    logic [15:0] cordic_angle;
    logic [7:0][15:0] pilot_phase;
    logic  [3:0] phase_count;
    logic        first_pass_done;

    // Second pass phase
    logic  [2:0] phase_step;
    logic        phase_ready;
    logic        phase_advance;
    logic  [2:0] load_segment;
    logic [15:0] segment_phase_early;
    logic [15:0] segment_delta_early;
    logic        segment_first_early;
    logic [22:0] segment_base;
    logic [15:0] segment_delta;
    logic [10:0] phase_symbol;
    logic [22:0] phase_accumulator;
    logic [15:0] phase_delta;
    logic  [9:0] table_index;
    logic        phase_crossing;

    // Second pass symbols
    logic        second_arrival;
    logic        issue;
    logic        drop;
    logic [10:0] issue_symbol;
    logic        all_issued;
    logic [15:0] issued_half;
    logic  [1:0] second_rotation_valid;
    logic  [1:0] second_rotation_first;
    logic  [1:0] second_rotation_last;
    logic        finishing;

    // Clock gate
    // The clock runs during reset, so that every register takes it, and stops while the engine is idle.
    assign clock_enable = reset || engine_start || !engine_idle;

    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (clock_enable),
        .test_enable (scan_enable),
        .gated_clock (engine_clock)
    );

    assign start = engine_start && state == STATE_IDLE;

    // Sequence the passes
    always_ff @(posedge engine_clock) begin
        if (reset) begin
            state <= STATE_IDLE;
            engine_idle <= 1'b1;
            pass2_request <= 1'b0;
        end else begin
            case (state)
                STATE_IDLE: begin
                    if (start) begin
                        state <= STATE_FIRST_PASS;
                        engine_idle <= 1'b0;
                    end
                end
                STATE_FIRST_PASS: begin
                    if (first_pass_done) begin
                        state <= STATE_WAIT;
                        pass2_request <= 1'b1;
                    end
                end
                STATE_WAIT: begin
                    if (pass2_grant) begin
                        state <= STATE_SECOND_PASS;
                    end
                end
                default: begin
                    if (finishing) begin
                        state <= STATE_IDLE;
                        engine_idle <= 1'b1;
                        pass2_request <= 1'b0;
                    end
                end
            endcase
        end
    end

    // Take the job
    always_ff @(posedge engine_clock) begin
        if (start) begin
            tag <= job_tag;
            modulation <= job_modulation;
            symbols <= job_symbols;
            page0 <= job_page0;
            page1 <= job_page1;
            timing_negative <= job_timing[9];
            mu <= job_timing[7:0];
            frequency <= job_frequency;
            pilot_blocks <= 3'((job_symbols - 11'd24) >> 7);
        end
    end

    // Find the last data symbol, which comes before the last pilot block when no data follows it
    always_ff @(posedge engine_clock) begin
        if (symbols == {1'b0, pilot_blocks, 7'd24}) begin
            last_data_symbol <= {1'b0, pilot_blocks, 7'd7};
        end else begin
            last_data_symbol <= symbols - 11'd1;
        end
    end

    // Choose the next read
    // Pass 1 reads word 0 and word 1 back to back, then one word every two cycles. A blank
    // read past the last word stands for the zero samples after the burst.
    assign first_fetch = state == STATE_FIRST_PASS && !fetch_pause && fetch_word <= symbols;
    assign first_fetch_blank = fetch_word == symbols;
    assign second_fetch = state == STATE_SECOND_PASS && phase_ready && room && !drop && fetch_symbol <= last_data_symbol;

    // Issue reads
    always_ff @(posedge engine_clock) begin
        if (reset) begin
            read_enable <= 1'b0;
            fetch_valid <= '0;
            fetch_blank <= '0;
            free_pending <= 1'b0;
            page_free_valid <= 1'b0;
        end else begin
            read_enable <= start || (first_fetch && !first_fetch_blank) || second_fetch;
            fetch_valid <= {fetch_valid[3:0] & {4{!drop}}, start || first_fetch || second_fetch};
            fetch_blank <= {fetch_blank[3:0], first_fetch && first_fetch_blank};
            free_pending <= first_fetch && !first_fetch_blank && (fetch_word == 11'd511 || fetch_word == symbols - 11'd1);
            page_free_valid <= free_pending;
        end
    end

    always_ff @(posedge engine_clock) begin
        page_free_page <= read_page;
        if (start) begin
            read_page <= job_page0;
            read_address <= '0;
        end else if (second_fetch) begin
            read_page <= SYMBOL_PAGE;
            read_address <= fetch_symbol[9:1];
        end else begin
            read_page <= fetch_word[9] ? page1 : page0;
            read_address <= fetch_word[8:0];
        end
    end

    // Count words and symbols to read
    always_ff @(posedge engine_clock) begin
        if (start) begin
            fetch_word <= 11'd1;
            fetch_pause <= 1'b0;
        end else begin
            fetch_pause <= first_fetch;
            if (first_fetch) begin
                fetch_word <= fetch_word + 11'd1;
            end
        end
    end

    always_ff @(posedge engine_clock) begin
        if (start) begin
            fetch_symbol <= FIRST_DATA_SYMBOL;
        end else if (drop) begin
            fetch_symbol <= issue_symbol;
        end else if (second_fetch) begin
            fetch_symbol <= next_data_symbol(fetch_symbol, pilot_blocks);
        end
    end

    // Receive read data
    assign arrival = fetch_valid[4];
    assign arrival_data = fetch_blank[4] ? '0 : read_data;

    // Slide the sample window by one word
    always_ff @(posedge engine_clock) begin
        if (start) begin
            previous_word <= '0;
            current_word <= '0;
            window_started <= 1'b0;
        end else if (arrival && state == STATE_FIRST_PASS) begin
            previous_word <= current_word;
            current_word <= arrival_data;
            window_started <= 1'b1;
        end
    end

    // Pick the four samples around the symbol
    // Samples are 16-bit halves (I in the upper byte) and the earlier sample of a word is in
    // bits 15:0. A negative timing offset moves the window one sample earlier.
    always_comb begin
        if (timing_negative) begin
            window[0] = previous_word[15:0];
            window[1] = previous_word[31:16];
            window[2] = current_word[15:0];
            window[3] = current_word[31:16];
        end else begin
            window[0] = previous_word[31:16];
            window[1] = current_word[15:0];
            window[2] = current_word[31:16];
            window[3] = arrival_data[15:0];
        end
    end

    // Interpolate I when the next word arrives, Q in the cycle after
    assign in_phase_turn = arrival && state == STATE_FIRST_PASS && window_started;

    always_ff @(posedge engine_clock) begin
        if (reset) begin
            quadrature_turn <= 1'b0;
        end else begin
            quadrature_turn <= in_phase_turn;
        end
    end

    always_ff @(posedge engine_clock) begin
        for (int k = 0; k < 4; k++) begin
            quadrature_samples[k] <= window[k][7:0];
        end
    end

    always_comb begin
        for (int k = 0; k < 4; k++) begin
            farrow_samples[k] = quadrature_turn ? quadrature_samples[k] : window[k][15:8];
        end
    end

    farrow_interpolator u_farrow_interpolator (
        .clock         (engine_clock),
        .reset         (reset),
        .in_valid      (in_phase_turn || quadrature_turn),
        .sample_minus1 (farrow_samples[0]),
        .sample_0      (farrow_samples[1]),
        .sample_1      (farrow_samples[2]),
        .sample_2      (farrow_samples[3]),
        .mu            (mu),
        .out_valid     (farrow_valid),
        .result        (farrow_result)
    );

    // Pair each I result with the Q result that follows it
    always_ff @(posedge engine_clock) begin
        if (start) begin
            farrow_quadrature <= 1'b0;
            oscillator_phase <= '0;
        end else if (farrow_valid) begin
            farrow_quadrature <= !farrow_quadrature;
            if (!farrow_quadrature) begin
                oscillator_phase <= oscillator_phase - frequency;
            end
        end
    end

    always_ff @(posedge engine_clock) begin
        if (farrow_valid && !farrow_quadrature) begin
            in_phase_hold <= farrow_result;
        end
    end

    assign rotate_first = farrow_valid && farrow_quadrature;

    // Look up the rotation
    // Pass 1 looks up the oscillator phase in the cycle of the I result. Pass 2 keeps the entry
    // of the next symbol to issue and loads the one after it whenever it advances.
    assign table_index_in = (state == STATE_FIRST_PASS) ? oscillator_phase[15:6] : table_index;
    assign table_load = state == STATE_FIRST_PASS || phase_advance;

    rotation_table u_rotation_table (
        .clock  (engine_clock),
        .load   (table_load),
        .index  (table_index_in),
        .cosine (cosine),
        .sine   (sine)
    );

    // Select the rotator input
    assign issued_half = issue_symbol[0] ? read_data[31:16] : read_data[15:0];

    always_comb begin
        if (state == STATE_SECOND_PASS) begin
            rotator_in_i = 11'(signed'(issued_half[15:8]));
            rotator_in_q = 11'(signed'(issued_half[7:0]));
        end else begin
            rotator_in_i = in_phase_hold;
            rotator_in_q = farrow_result;
        end
    end

    complex_rotator u_complex_rotator (
        .clock    (engine_clock),
        .in_i     (rotator_in_i),
        .in_q     (rotator_in_q),
        .cosine   (cosine),
        .sine     (sine),
        .rounding (state == STATE_FIRST_PASS),
        .out_i    (rotator_out_i),
        .out_q    (rotator_out_q)
    );

    always_ff @(posedge engine_clock) begin
        if (reset) begin
            first_rotation_valid <= '0;
        end else begin
            first_rotation_valid <= {first_rotation_valid[0], rotate_first};
        end
    end

    // Round to 8-bit symbols
    assign symbol_i = symbol_value(rotator_out_i[12:2]);
    assign symbol_q = symbol_value(rotator_out_q[12:2]);

    // Write each symbol into its half of a word
    always_ff @(posedge engine_clock) begin
        if (reset) begin
            symbol_write_enable <= 1'b0;
        end else begin
            symbol_write_enable <= first_rotation_valid[1];
        end
    end

    always_ff @(posedge engine_clock) begin
        symbol_write_address <= output_symbol[9:1];
        symbol_write_data <= {symbol_i, symbol_q, symbol_i, symbol_q};
        symbol_write_mask <= output_symbol[0] ? 4'b1100 : 4'b0011;
    end

    always_ff @(posedge engine_clock) begin
        if (start) begin
            output_symbol <= '0;
        end else if (first_rotation_valid[1]) begin
            output_symbol <= output_symbol + 11'd1;
        end
    end

    // Find the known symbols and their pattern, one cycle ahead
    // Symbols leave the rotator two cycles apart, so the decode of the output symbol count,
    // registered in every cycle, is current whenever a symbol arrives.
    assign output_block = output_symbol[9:7];
    assign output_offset = output_symbol[6:0];
    assign unique_word_symbol = output_symbol < 11'd32;
    assign pilot_symbol = output_block != 3'd0 && output_block <= pilot_blocks && output_offset >= 7'd8 && output_offset <= 7'd23;

    always_ff @(posedge engine_clock) begin
        known_symbol <= unique_word_symbol || pilot_symbol;
        segment_start <= output_symbol == 11'd0 || (pilot_symbol && output_offset == 7'd8);
        segment_end <= output_symbol == 11'd31 || (pilot_symbol && output_offset == 7'd23);
        if (unique_word_symbol) begin
            pattern <= unique_word[2 * output_symbol[4:0] +: 2];
        end else begin
            pattern <= pilot_pattern[2 * (output_offset[3:0] ^ 4'd8) +: 2];
        end
    end

    // Strip the pattern and sum each segment
    // A sign of -1 is applied as the complement plus one, and the ones are summed with the terms,
    // so that the stage holds one multi-operand adder.
    assign real_term_i = pattern[1] ? ~symbol_i : symbol_i;
    assign real_term_q = pattern[0] ? ~symbol_q : symbol_q;
    assign imaginary_term_q = pattern[1] ? ~symbol_q : symbol_q;
    assign imaginary_term_i = pattern[0] ? symbol_i : ~symbol_i;
    assign real_base = segment_start ? 16'd0 : pilot_real;
    assign imaginary_base = segment_start ? 16'd0 : pilot_imaginary;

    always_ff @(posedge engine_clock) begin
        if (first_rotation_valid[1] && known_symbol) begin
            pilot_real <= real_base + 16'(signed'(real_term_i)) + 16'(signed'(real_term_q)) + 16'(pattern[1]) + 16'(pattern[0]);
            pilot_imaginary <= imaginary_base + 16'(signed'(imaginary_term_q)) + 16'(signed'(imaginary_term_i)) + 16'(pattern[1]) + 16'(!pattern[0]);
        end
    end

    always_ff @(posedge engine_clock) begin
        if (reset) begin
            cordic_start <= 1'b0;
        end else begin
            cordic_start <= first_rotation_valid[1] && known_symbol && segment_end;
        end
    end

    cordic_vector u_cordic_vector (
        .clock (engine_clock),
        .reset (reset),
        .start (cordic_start),
        .x_in  (32'(pilot_real)),
        .y_in  (32'(pilot_imaginary)),
        .done  (cordic_done),
        .angle (cordic_angle)
    );

    // Keep the pilot phases
    always_ff @(posedge engine_clock) begin
        if (start) begin
            phase_count <= '0;
        end else if (cordic_done) begin
            phase_count <= phase_count + 4'd1;
        end
    end

    always_ff @(posedge engine_clock) begin
        if (cordic_done) begin
            pilot_phase[phase_count[2:0]] <= cordic_angle;
        end
    end

    // End pass 1 in the cycle in which the last phase arrives
    assign first_pass_done = output_symbol == symbols && (phase_count == {1'b0, pilot_blocks} + 4'd1 || (cordic_done && phase_count == {1'b0, pilot_blocks}));

    // Prepare the phase ramp of the segment to load next
    // A segment's ramp starts at d = 16 for the unique word and d = 8 after a pilot block. Beyond
    // the last pilot block the ramp goes on with the last step, and a burst without pilots holds
    // the unique word's phase.
    always_ff @(posedge engine_clock) begin
        segment_phase_early <= pilot_phase[load_segment];
        segment_first_early <= load_segment == 3'd0;
        if (pilot_blocks == 3'd0) begin
            segment_delta_early <= '0;
        end else if (load_segment == pilot_blocks) begin
            segment_delta_early <= pilot_phase[load_segment] - pilot_phase[load_segment - 3'd1];
        end else begin
            segment_delta_early <= pilot_phase[load_segment + 3'd1] - pilot_phase[load_segment];
        end
    end

    always_ff @(posedge engine_clock) begin
        segment_delta <= segment_delta_early;
        if (segment_first_early) begin
            segment_base <= {segment_phase_early, 7'd0} + (23'(signed'(segment_delta_early)) <<< 4);
        end else begin
            segment_base <= {segment_phase_early, 7'd0} + (23'(signed'(segment_delta_early)) <<< 3);
        end
    end

    // Step through the phase set-up after pass 1
    // Steps 0 and 1 let the first ramp settle, step 2 loads it and steps 3 and 4 fill the table
    // index and the table output.
    always_ff @(posedge engine_clock) begin
        if (reset || start) begin
            phase_step <= '0;
        end else if ((state == STATE_WAIT || state == STATE_SECOND_PASS) && !phase_ready) begin
            phase_step <= phase_step + 3'd1;
        end
    end

    assign phase_ready = phase_step == 3'd5;
    assign phase_advance = phase_step == 3'd3 || phase_step == 3'd4 || issue;
    assign phase_crossing = before_pilot_block(phase_symbol, pilot_blocks);

    // Ramp the phase, one step ahead of the table
    always_ff @(posedge engine_clock) begin
        if (start) begin
            load_segment <= '0;
        end else if (phase_step == 3'd2 || (phase_advance && phase_crossing)) begin
            load_segment <= load_segment + 3'd1;
        end
    end

    always_ff @(posedge engine_clock) begin
        if (phase_step == 3'd2) begin
            phase_symbol <= FIRST_DATA_SYMBOL;
            phase_accumulator <= segment_base;
            phase_delta <= segment_delta;
        end else if (phase_advance) begin
            phase_symbol <= next_data_symbol(phase_symbol, pilot_blocks);
            table_index <= negative_phase_entry(phase_accumulator[22:7]);
            if (phase_crossing) begin
                phase_accumulator <= segment_base;
                phase_delta <= segment_delta;
            end else begin
                phase_accumulator <= phase_accumulator + 23'(signed'(phase_delta));
            end
        end
    end

    // Issue a symbol when its word arrives and the soft-bit port has room
    // A symbol that arrives without room is dropped together with every read behind it, and the
    // reads start again from that symbol.
    assign second_arrival = arrival && state == STATE_SECOND_PASS;
    assign issue = second_arrival && room;
    assign drop = second_arrival && !room;
    assign all_issued = issue_symbol > last_data_symbol;

    always_ff @(posedge engine_clock) begin
        if (start) begin
            issue_symbol <= FIRST_DATA_SYMBOL;
        end else if (issue) begin
            issue_symbol <= next_data_symbol(issue_symbol, pilot_blocks);
        end
    end

    always_ff @(posedge engine_clock) begin
        if (reset) begin
            second_rotation_valid <= '0;
            second_rotation_first <= '0;
            second_rotation_last <= '0;
        end else begin
            second_rotation_valid <= {second_rotation_valid[0], issue};
            second_rotation_first <= {second_rotation_first[0], issue && issue_symbol == FIRST_DATA_SYMBOL};
            second_rotation_last <= {second_rotation_last[0], issue && issue_symbol == last_data_symbol};
        end
    end

    // Demap
    demapper u_demapper (
        .clock        (engine_clock),
        .reset        (reset),
        .in_valid     (second_rotation_valid[1]),
        .in_first     (second_rotation_first[1]),
        .in_last      (second_rotation_last[1]),
        .symbol_i     (rotator_out_i[8:0]),
        .symbol_q     (rotator_out_q[8:0]),
        .modulation   (modulation),
        .radius_inner (radius_inner),
        .radius_outer (radius_outer),
        .out_valid    (word_valid),
        .out_first    (word_first),
        .out_last     (word_last),
        .llr          (word_llr),
        .count        (word_count)
    );

    assign word_tag = tag;
    assign finishing = word_valid && word_last;

    // Count busy cycles, one cycle late
    // Pass 2 is busy while it has room or has issued every symbol. The last cycle is not
    // counted, because the clock stops after it.
    always_ff @(posedge engine_clock) begin
        if (reset) begin
            busy <= 1'b0;
        end else begin
            busy <= !finishing && (state == STATE_FIRST_PASS || (state == STATE_SECOND_PASS && (room || all_issued)));
        end
    end

endmodule
