// Estimator frequency stage

module frequency_stage (
    input  logic        clock,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic        start,
    input  logic [10:0] symbols,
    input  logic [2:0]  page0,
    input  logic [2:0]  page1,
    input  logic [9:0]  timing,
    input  logic [63:0] unique_word,
    input  logic [31:0] pilot_pattern,
    output logic        read_enable,
    output logic [2:0]  read_page,
    output logic [8:0]  read_address,
    input  logic [31:0] read_data,
    output logic        angle_request,
    output logic        angle_reserve,
    input  logic        angle_grant,
    output logic [26:0] sum_real,
    output logic [26:0] sum_imaginary
);

    logic                busy;
    logic                stage_clock;
    logic                window_clock;
    logic                history_clock;
    logic [10:0]         symbol_count;
    logic [2:0]          first_page;
    logic [2:0]          second_page;
    logic                early;
    logic [7:0]          fraction;
    logic [2:0]          pilot_blocks;
    logic                reading;
    logic                read_wait;
    logic [2:0]          read_segment;
    logic [10:0]         read_word;
    logic [5:0]          read_remaining;
    logic [1:0]          read_preload;
    logic                slot;
    logic                slot_zero;
    logic                slot_symbol;
    logic                segment_end;
    logic                read_valid;
    logic                read_zero;
    logic                read_symbol;
    logic [3:0]          word_valid;
    logic [3:0]          word_zero;
    logic [3:0]          word_symbol;
    logic                arrival_valid;
    logic                arrival_zero;
    logic                arrival_symbol;
    logic [15:0]         window [5];
    logic [31:0]         arrival_word;
    logic                in_phase_turn;
    logic                quadrature_turn;
    logic [15:0]         sample_minus1;
    logic [15:0]         sample_0;
    logic [15:0]         sample_1;
    logic [15:0]         sample_2;
    logic                interpolated_valid;
    logic signed [10:0]  interpolated;
    logic                quadrature_next;
    logic signed [7:0]   in_phase;
    logic signed [7:0]   quadrature;
    logic [4:0]          process_symbol;
    logic [2:0]          process_segment;
    logic                process_end;
    logic [1:0]          pattern;
    logic signed [8:0]   in_phase_signed;
    logic signed [8:0]   quadrature_signed;
    logic signed [8:0]   z_real;
    logic signed [8:0]   z_imaginary;
    logic                z_first;
    logic                z_accumulate;
    logic                z_last;
    logic                z_valid;
    logic                second_product;
    logic                imaginary_accumulate;
    logic                imaginary_last;
    logic signed [11:0]  lag_sum_real;
    logic signed [11:0]  lag_sum_imaginary;
    logic [7:0][17:0]    history;
    logic signed [8:0]   oldest_real;
    logic signed [8:0]   oldest_imaginary;
    logic signed [8:0]   factor_a;
    logic signed [8:0]   factor_b;
    logic signed [19:0]  product_a;
    logic signed [19:0]  product_b;
    logic signed [26:0]  real_accumulator;
    logic signed [26:0]  imaginary_accumulator;

    // Hold the burst while the stage works on it
    always_ff @(posedge clock) begin
        if (reset) begin
            busy <= 1'b0;
        end else if (start) begin
            busy <= 1'b1;
        end else if (angle_grant) begin
            busy <= 1'b0;
        end
    end

    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (reset || start || busy),
        .test_enable (scan_enable),
        .gated_clock (stage_clock)
    );

    always_ff @(posedge stage_clock) begin
        if (start) begin
            symbol_count <= symbols;
            first_page <= page0;
            second_page <= page1;
            early <= timing[9];
            fraction <= timing[7:0];
            pilot_blocks <= 3'((symbols - 11'd24) >> 7);
        end
    end

    // Read the words around each known symbol
    // Each segment first loads the words before its first symbol's window, then one word a symbol.
    // A symbol's read comes two cycles after the previous one, because the interpolator takes its
    // in-phase and quadrature samples in turn from the window.
    assign slot = reading && !read_wait;
    assign slot_zero = read_word >= symbol_count;
    assign slot_symbol = read_preload == 2'd0;
    assign segment_end = read_remaining == 6'd1;

    always_ff @(posedge clock) begin
        if (reset) begin
            reading <= 1'b0;
            read_wait <= 1'b0;
        end else if (start) begin
            reading <= 1'b1;
            read_wait <= 1'b0;
        end else if (slot) begin
            reading <= !(segment_end && read_segment == pilot_blocks);
            read_wait <= slot_symbol;
        end else begin
            read_wait <= 1'b0;
        end
    end

    always_ff @(posedge stage_clock) begin
        if (start) begin
            read_segment <= 3'd0;
            read_word <= 11'h7FF;
            read_remaining <= timing[9] ? 6'd33 : 6'd34;
            read_preload <= timing[9] ? 2'd1 : 2'd2;
        end else if (slot && segment_end) begin
            read_segment <= read_segment + 3'd1;
            read_word <= {1'b0, read_segment + 3'd1, 7'd7};
            read_remaining <= early ? 6'd17 : 6'd18;
            read_preload <= early ? 2'd1 : 2'd2;
        end else if (slot) begin
            read_word <= read_word + 11'd1;
            read_remaining <= read_remaining - 6'd1;
            if (!slot_symbol) begin
                read_preload <= read_preload - 2'd1;
            end
        end
    end

    // Issue the read, except for a word outside the burst, which reads as zero
    always_ff @(posedge clock) begin
        if (reset) begin
            read_enable <= 1'b0;
            read_valid <= 1'b0;
        end else begin
            read_enable <= slot && !slot_zero;
            read_valid <= slot;
        end
    end

    always_ff @(posedge stage_clock) begin
        read_page <= read_word[9] ? second_page : first_page;
        read_address <= read_word[8:0];
        read_zero <= slot_zero;
        read_symbol <= slot_symbol;
    end

    // Follow each word to its read data
    always_ff @(posedge clock) begin
        if (reset) begin
            word_valid <= 4'd0;
            word_zero <= 4'd0;
            word_symbol <= 4'd0;
        end else begin
            word_valid <= {word_valid[2:0], read_valid};
            word_zero <= {word_zero[2:0], read_valid && read_zero};
            word_symbol <= {word_symbol[2:0], read_valid && read_symbol};
        end
    end

    assign arrival_valid = word_valid[3];
    assign arrival_zero = word_zero[3];
    assign arrival_symbol = word_symbol[3];

    // Shift each word into the sample window, newest sample first
    assign arrival_word = arrival_zero ? 32'd0 : read_data;

    clock_gate u_window_gate (
        .clock       (clock),
        .enable      (arrival_valid),
        .test_enable (scan_enable),
        .gated_clock (window_clock)
    );

    always_ff @(posedge window_clock) begin
        window[0] <= arrival_word[31:16];
        window[1] <= arrival_word[15:0];
        window[2] <= window[0];
        window[3] <= window[1];
        window[4] <= window[2];
    end

    // Interpolate the in-phase then the quadrature component
    always_ff @(posedge clock) begin
        if (reset) begin
            in_phase_turn <= 1'b0;
            quadrature_turn <= 1'b0;
        end else begin
            in_phase_turn <= arrival_valid && arrival_symbol;
            quadrature_turn <= in_phase_turn;
        end
    end

    // Select the four samples around the symbol
    // With a negative timing offset the window ends one sample later in the words read.
    assign sample_minus1 = early ? window[3] : window[4];
    assign sample_0 = early ? window[2] : window[3];
    assign sample_1 = early ? window[1] : window[2];
    assign sample_2 = early ? window[0] : window[1];

    farrow_interpolator u_farrow_interpolator (
        .clock         (stage_clock),
        .reset         (reset),
        .in_valid      (in_phase_turn || quadrature_turn),
        .sample_minus1 (quadrature_turn ? sample_minus1[7:0] : sample_minus1[15:8]),
        .sample_0      (quadrature_turn ? sample_0[7:0] : sample_0[15:8]),
        .sample_1      (quadrature_turn ? sample_1[7:0] : sample_1[15:8]),
        .sample_2      (quadrature_turn ? sample_2[7:0] : sample_2[15:8]),
        .mu            (fraction),
        .out_valid     (interpolated_valid),
        .result        (interpolated)
    );

    // Scale both components to r(n)
    always_ff @(posedge clock) begin
        if (reset) begin
            quadrature_next <= 1'b0;
        end else if (interpolated_valid) begin
            quadrature_next <= !quadrature_next;
        end
    end

    always_ff @(posedge stage_clock) begin
        if (interpolated_valid && !quadrature_next) begin
            in_phase <= 8'(interpolated >>> 3);
        end
    end

    assign quadrature = 8'(interpolated >>> 3);

    // Count the symbols of each segment
    assign process_end = process_segment == 3'd0 ? process_symbol == 5'd31 : process_symbol == 5'd15;

    always_ff @(posedge stage_clock) begin
        if (start) begin
            process_symbol <= 5'd0;
            process_segment <= 3'd0;
        end else if (interpolated_valid && quadrature_next) begin
            process_symbol <= process_end ? 5'd0 : process_symbol + 5'd1;
            if (process_end) begin
                process_segment <= process_segment + 3'd1;
            end
        end
    end

    // Strip the modulation
    // Bit 1 of the pattern symbol negates its real part and bit 0 its imaginary part.
    assign pattern = process_segment == 3'd0
                   ? unique_word[2 * process_symbol +: 2]
                   : pilot_pattern[2 * process_symbol[3:0] +: 2];
    assign in_phase_signed = 9'(in_phase);
    assign quadrature_signed = 9'(quadrature);

    always_ff @(posedge stage_clock) begin
        if (interpolated_valid && quadrature_next) begin
            z_real <= (pattern[1] ? -in_phase_signed : in_phase_signed)
                    + (pattern[0] ? -quadrature_signed : quadrature_signed);
            z_imaginary <= (pattern[1] ? -quadrature_signed : quadrature_signed)
                         - (pattern[0] ? -in_phase_signed : in_phase_signed);
            z_first <= process_symbol == 5'd0;
            z_accumulate <= process_symbol >= 5'd8;
            z_last <= process_end && process_segment == pilot_blocks;
        end
    end

    // Step through the two products of each symbol
    always_ff @(posedge clock) begin
        if (reset) begin
            z_valid <= 1'b0;
            second_product <= 1'b0;
            imaginary_accumulate <= 1'b0;
            imaginary_last <= 1'b0;
        end else begin
            z_valid <= interpolated_valid && quadrature_next;
            second_product <= z_valid;
            imaginary_accumulate <= second_product && z_accumulate;
            imaginary_last <= second_product && z_last;
        end
    end

    // Multiply z(n) by the conjugate of the sum of the eight symbols before it
    // The first cycle forms the real part's products and the second the imaginary part's.
    assign factor_a = z_valid ? z_real : z_imaginary;
    assign factor_b = z_valid ? z_imaginary : z_real;

    always_ff @(posedge stage_clock) begin
        product_a <= 20'(factor_a) * 20'(lag_sum_real);
        product_b <= 20'(factor_b) * 20'(lag_sum_imaginary);
    end

    // Accumulate R over the symbols with eight symbols of their segment before them
    always_ff @(posedge stage_clock) begin
        if (start) begin
            real_accumulator <= 27'sd0;
            imaginary_accumulator <= 27'sd0;
        end else begin
            if (second_product && z_accumulate) begin
                real_accumulator <= real_accumulator + 27'(product_a) + 27'(product_b);
            end
            if (imaginary_accumulate) begin
                imaginary_accumulator <= imaginary_accumulator + 27'(product_a) - 27'(product_b);
            end
        end
    end

    // Slide the sum of the last eight symbols
    // The sum can pass 12 bits between its addition and its subtraction, but the result always
    // fits, so the wrap in between is harmless.
    assign oldest_real = history[7][17:9];
    assign oldest_imaginary = history[7][8:0];

    always_ff @(posedge stage_clock) begin
        if (second_product) begin
            lag_sum_real <= (z_first ? 12'sd0 : lag_sum_real) + 12'(z_real)
                          - (z_accumulate ? 12'(oldest_real) : 12'sd0);
            lag_sum_imaginary <= (z_first ? 12'sd0 : lag_sum_imaginary) + 12'(z_imaginary)
                               - (z_accumulate ? 12'(oldest_imaginary) : 12'sd0);
        end
    end

    clock_gate u_history_gate (
        .clock       (clock),
        .enable      (second_product),
        .test_enable (scan_enable),
        .gated_clock (history_clock)
    );

    always_ff @(posedge history_clock) begin
        history[0] <= {z_real, z_imaginary};
        for (int k = 1; k < 8; k++) begin
            history[k] <= history[k - 1];
        end
    end

    // Ask for the shared CORDIC once R is complete
    // The stage reserves the CORDIC from its last read on, so that a timing angle started
    // before then ends before R is complete and the frequency stage never waits.
    assign sum_real = real_accumulator;
    assign sum_imaginary = imaginary_accumulator;
    assign angle_reserve = busy && !reading;

    always_ff @(posedge clock) begin
        if (reset) begin
            angle_request <= 1'b0;
        end else if (imaginary_last) begin
            angle_request <= 1'b1;
        end else if (angle_grant) begin
            angle_request <= 1'b0;
        end
    end

endmodule
