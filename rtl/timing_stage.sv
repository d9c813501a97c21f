// Estimator timing stage

module timing_stage (
    input  logic        clock,
    input  logic        reset,
    input  logic        scan_enable,
    input  logic        burst_start,
    input  logic [2:0]  burst_page0,
    input  logic [2:0]  burst_page1,
    input  logic [11:0] samples_written,
    input  logic        burst_end,
    input  logic        burst_cancel,
    output logic        read_enable,
    output logic [2:0]  read_page,
    output logic [8:0]  read_address,
    input  logic [31:0] read_data,
    output logic        angle_request,
    input  logic        angle_grant,
    output logic [26:0] power_sum,
    output logic [26:0] cross_sum
);

    logic                tracking;
    logic [9:0]          word_index;
    logic                issue;
    logic [3:0]          word_valid;
    logic [3:0]          word_first;
    logic [3:0]          word_last;
    logic                read_first;
    logic                read_last;
    logic                arrival_valid;
    logic                arrival_first;
    logic                arrival_last;
    logic                factors_valid;
    logic                factors_first;
    logic                factors_last;
    logic                products_valid;
    logic                products_first;
    logic                products_last;
    logic                stage_clock;
    logic signed [7:0]   in_phase_even;
    logic signed [7:0]   quadrature_even;
    logic signed [7:0]   in_phase_odd;
    logic signed [7:0]   quadrature_odd;
    logic signed [7:0]   in_phase_before;
    logic signed [7:0]   quadrature_before;
    logic signed [7:0]   in_phase_last;
    logic signed [7:0]   quadrature_last;
    logic signed [8:0]   in_phase_sum;
    logic signed [8:0]   in_phase_difference;
    logic signed [8:0]   quadrature_sum;
    logic signed [8:0]   quadrature_difference;
    logic signed [8:0]   in_phase_step;
    logic signed [8:0]   quadrature_step;
    logic signed [7:0]   in_phase_held;
    logic signed [7:0]   quadrature_held;
    logic signed [15:0]  in_phase_power;
    logic signed [15:0]  quadrature_power;
    logic signed [15:0]  in_phase_cross;
    logic signed [15:0]  quadrature_cross;
    logic signed [26:0]  power_accumulator;
    logic signed [26:0]  cross_accumulator;
    logic signed [26:0]  power_base;
    logic signed [26:0]  cross_base;
    logic signed [26:0]  power_next;
    logic signed [26:0]  cross_next;
    logic                hold_clock;

    // Read each word once it is written
    // samples_written covers reads issued from the next cycle on. The stage issues at most one word
    // a cycle and capture writes at most one, so the last word is always issued in the cycle of
    // burst_end, and burst_page0 and burst_page1 still belong to this burst then.
    assign issue = tracking && !burst_cancel && {1'b0, word_index} < samples_written[11:1];

    always_ff @(posedge clock) begin
        if (reset) begin
            tracking <= 1'b0;
            word_index <= 10'd0;
        end else if (burst_start) begin
            tracking <= 1'b1;
            word_index <= 10'd0;
        end else begin
            if (burst_end || burst_cancel) begin
                tracking <= 1'b0;
            end
            if (issue) begin
                word_index <= word_index + 10'd1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            read_enable <= 1'b0;
        end else begin
            read_enable <= issue;
        end
    end

    always_ff @(posedge clock) begin
        read_page <= word_index[9] ? burst_page1 : burst_page0;
        read_address <= word_index[8:0];
        read_first <= word_index == 10'd0;
        read_last <= burst_end;
    end

    // Follow each word to its read data
    always_ff @(posedge clock) begin
        if (reset) begin
            word_valid <= 4'd0;
            word_first <= 4'd0;
            word_last <= 4'd0;
        end else begin
            word_valid <= {word_valid[2:0], read_enable};
            word_first <= {word_first[2:0], read_enable && read_first};
            word_last <= {word_last[2:0], read_enable && read_last};
        end
    end

    assign arrival_valid = word_valid[3];
    assign arrival_first = word_first[3];
    assign arrival_last = word_last[3];

    // Gate the datapath while no word is in flight
    clock_gate u_clock_gate (
        .clock       (clock),
        .enable      (arrival_valid || factors_valid || products_valid),
        .test_enable (scan_enable),
        .gated_clock (stage_clock)
    );

    // Split the word into its even and odd sample
    assign in_phase_even = read_data[15:8];
    assign quadrature_even = read_data[7:0];
    assign in_phase_odd = read_data[31:24];
    assign quadrature_odd = read_data[23:16];

    // Take the odd sample of the previous word, or 0 before the first
    assign in_phase_before = arrival_first ? 8'sd0 : in_phase_last;
    assign quadrature_before = arrival_first ? 8'sd0 : quadrature_last;

    always_ff @(posedge stage_clock) begin
        if (arrival_valid) begin
            in_phase_last <= in_phase_odd;
            quadrature_last <= quadrature_odd;
        end
    end

    // Form the factors of both terms
    // The power term of a word is (a + b)(a - b) and its cross term a(b - c), with a and b its
    // even and odd samples and c the odd sample before it, so four products cover both sums.
    always_ff @(posedge stage_clock) begin
        in_phase_sum <= 9'(in_phase_even) + 9'(in_phase_odd);
        in_phase_difference <= 9'(in_phase_even) - 9'(in_phase_odd);
        quadrature_sum <= 9'(quadrature_even) + 9'(quadrature_odd);
        quadrature_difference <= 9'(quadrature_even) - 9'(quadrature_odd);
        in_phase_step <= 9'(in_phase_odd) - 9'(in_phase_before);
        quadrature_step <= 9'(quadrature_odd) - 9'(quadrature_before);
        in_phase_held <= in_phase_even;
        quadrature_held <= quadrature_even;
    end

    // Multiply
    always_ff @(posedge stage_clock) begin
        in_phase_power <= 16'(in_phase_sum) * 16'(in_phase_difference);
        quadrature_power <= 16'(quadrature_sum) * 16'(quadrature_difference);
        in_phase_cross <= 16'(in_phase_held) * 16'(in_phase_step);
        quadrature_cross <= 16'(quadrature_held) * 16'(quadrature_step);
    end

    // Accumulate C and D
    assign power_base = products_first ? 27'sd0 : power_accumulator;
    assign cross_base = products_first ? 27'sd0 : cross_accumulator;

    assign power_next = power_base + 27'(in_phase_power) + 27'(quadrature_power);
    assign cross_next = cross_base + 27'(in_phase_cross) + 27'(quadrature_cross);

    always_ff @(posedge stage_clock) begin
        if (products_valid) begin
            power_accumulator <= power_next;
            cross_accumulator <= cross_next;
        end
    end

    // Track the pipeline
    always_ff @(posedge clock) begin
        if (reset) begin
            factors_valid <= 1'b0;
            factors_first <= 1'b0;
            factors_last <= 1'b0;
            products_valid <= 1'b0;
            products_first <= 1'b0;
            products_last <= 1'b0;
        end else begin
            factors_valid <= arrival_valid;
            factors_first <= arrival_first;
            factors_last <= arrival_last;
            products_valid <= factors_valid;
            products_first <= factors_first;
            products_last <= factors_last;
        end
    end

    // Hold C and D until the shared CORDIC takes them
    // The next burst's first word can reach the accumulators four cycles after the last one,
    // and the CORDIC may be busy with a frequency angle for longer than that.
    clock_gate u_hold_gate (
        .clock       (clock),
        .enable      (products_last),
        .test_enable (scan_enable),
        .gated_clock (hold_clock)
    );

    always_ff @(posedge hold_clock) begin
        power_sum <= power_next;
        cross_sum <= cross_next;
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            angle_request <= 1'b0;
        end else if (products_last) begin
            angle_request <= 1'b1;
        end else if (angle_grant) begin
            angle_request <= 1'b0;
        end
    end

endmodule
