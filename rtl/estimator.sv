// Timing and frequency estimator

module estimator #(
    parameter int ENGINES = 2
) (
    input  logic               clock,
    input  logic               reset,
    input  logic               scan_enable,
    input  logic               burst_start,
    input  logic [3:0]         burst_tag,
    input  logic [1:0]         burst_modulation,
    input  logic [10:0]        burst_symbols,
    input  logic [2:0]         burst_page0,
    input  logic [2:0]         burst_page1,
    input  logic [11:0]        samples_written,
    input  logic               burst_end,
    input  logic               burst_cancel,
    output logic               timing_read_enable,
    output logic [2:0]         timing_read_page,
    output logic [8:0]         timing_read_address,
    input  logic [31:0]        timing_read_data,
    output logic               frequency_read_enable,
    output logic [2:0]         frequency_read_page,
    output logic [8:0]         frequency_read_address,
    input  logic [31:0]        frequency_read_data,
    input  logic [63:0]        unique_word,
    input  logic [31:0]        pilot_pattern,
    output logic [ENGINES-1:0] engine_start,
    input  logic [ENGINES-1:0] engine_idle,
    output logic [3:0]         job_tag,
    output logic [1:0]         job_modulation,
    output logic [10:0]        job_symbols,
    output logic [2:0]         job_page0,
    output logic [2:0]         job_page1,
    output logic [9:0]         job_timing,
    output logic [15:0]        job_frequency
);

    localparam int SLOTS = 6;

    logic [SLOTS-1:0][3:0]    entry_tag;
    logic [SLOTS-1:0][1:0]    entry_modulation;
    logic [SLOTS-1:0][10:0]   entry_symbols;
    logic [SLOTS-1:0][2:0]    entry_page0;
    logic [SLOTS-1:0][2:0]    entry_page1;
    logic [SLOTS-1:0][9:0]    entry_timing;
    logic [SLOTS-1:0][15:0]   entry_frequency;
    logic                     capture_open;
    logic [3:0]               capture_slot;
    logic [3:0]               timing_slot;
    logic [3:0]               frequency_slot;
    logic [3:0]               finished_slot;
    logic [3:0]               dispatch_slot;
    logic                     timing_request;
    logic                     timing_grant;
    logic [26:0]              power_sum;
    logic [26:0]              cross_sum;
    logic                     frequency_running;
    logic                     frequency_start;
    logic                     frequency_request;
    logic                     frequency_reserve;
    logic                     frequency_grant;
    logic [26:0]              sum_real;
    logic [26:0]              sum_imaginary;
    logic                     angle_busy;
    logic                     angle_for_frequency;
    logic [2:0]               angle_slot;
    logic                     angle_done;
    logic [15:0]              angle;
    logic                     timing_done;
    logic [9:0]               timing;
    logic                     frequency_done;
    logic signed [28:0]       scaled_angle;
    logic [15:0]              frequency;
    logic                     frequency_ready;
    logic                     dispatch;
    logic [ENGINES-1:0]       engine_chosen;
    logic                     job_clock;

    // Step a slot number through 0 to 5, flipping bit 3 at each wrap
    // Bit 3 tells a full queue from an empty one when two slot numbers meet.
    function automatic logic [3:0] next_slot(input logic [3:0] slot);
        if (slot[2:0] == 3'(SLOTS - 1)) begin
            next_slot = {!slot[3], 3'd0};
        end else begin
            next_slot = {slot[3], slot[2:0] + 3'd1};
        end
    endfunction

    // Open a slot for each burst at its start
    // Every burst in the queue holds a page until an engine takes it, so six slots never overflow.
    // A cancelled burst leaves its slot to the next one.
    always_ff @(posedge clock) begin
        if (reset) begin
            capture_open <= 1'b0;
            capture_slot <= 4'd0;
        end else begin
            if (burst_start) begin
                capture_open <= 1'b1;
            end else if (burst_end || burst_cancel) begin
                capture_open <= 1'b0;
            end
            if (capture_open && burst_end) begin
                capture_slot <= next_slot(capture_slot);
            end
        end
    end

    // Keep the descriptor up to date while the burst is captured
    // burst_page1 becomes valid during capture and stays so until the next start.
    for (genvar slot = 0; slot < SLOTS; slot++) begin : g_slot

        always_ff @(posedge clock) begin
            if ((burst_start || capture_open) && capture_slot[2:0] == slot) begin
                entry_tag[slot] <= burst_tag;
                entry_modulation[slot] <= burst_modulation;
                entry_symbols[slot] <= burst_symbols;
                entry_page0[slot] <= burst_page0;
                entry_page1[slot] <= burst_page1;
            end
            if (timing_done && timing_slot[2:0] == slot) begin
                entry_timing[slot] <= timing;
            end
            if (frequency_done && angle_slot == slot) begin
                entry_frequency[slot] <= frequency;
            end
        end

    end

    // Timing stage
    timing_stage u_timing_stage (
        .clock           (clock),
        .reset           (reset),
        .scan_enable     (scan_enable),
        .burst_start     (burst_start),
        .burst_page0     (burst_page0),
        .burst_page1     (burst_page1),
        .samples_written (samples_written),
        .burst_end       (burst_end),
        .burst_cancel    (burst_cancel),
        .read_enable     (timing_read_enable),
        .read_page       (timing_read_page),
        .read_address    (timing_read_address),
        .read_data       (timing_read_data),
        .angle_request   (timing_request),
        .angle_grant     (timing_grant),
        .power_sum       (power_sum),
        .cross_sum       (cross_sum)
    );

    always_ff @(posedge clock) begin
        if (reset) begin
            timing_slot <= 4'd0;
        end else if (timing_done) begin
            timing_slot <= next_slot(timing_slot);
        end
    end

    // Start the frequency stage on the oldest burst with its timing
    always_ff @(posedge clock) begin
        if (reset) begin
            frequency_running <= 1'b0;
            frequency_start <= 1'b0;
            frequency_slot <= 4'd0;
        end else begin
            frequency_start <= !frequency_running && frequency_slot != timing_slot;
            if (!frequency_running && frequency_slot != timing_slot) begin
                frequency_running <= 1'b1;
            end else if (frequency_grant) begin
                frequency_running <= 1'b0;
            end
            if (frequency_grant) begin
                frequency_slot <= next_slot(frequency_slot);
            end
        end
    end

    frequency_stage u_frequency_stage (
        .clock          (clock),
        .reset          (reset),
        .scan_enable    (scan_enable),
        .start          (frequency_start),
        .symbols        (entry_symbols[frequency_slot[2:0]]),
        .page0          (entry_page0[frequency_slot[2:0]]),
        .page1          (entry_page1[frequency_slot[2:0]]),
        .timing         (entry_timing[frequency_slot[2:0]]),
        .unique_word    (unique_word),
        .pilot_pattern  (pilot_pattern),
        .read_enable    (frequency_read_enable),
        .read_page      (frequency_read_page),
        .read_address   (frequency_read_address),
        .read_data      (frequency_read_data),
        .angle_request  (frequency_request),
        .angle_reserve  (frequency_reserve),
        .angle_grant    (frequency_grant),
        .sum_real       (sum_real),
        .sum_imaginary  (sum_imaginary)
    );

    // Share one CORDIC between the stages
    // The frequency stage goes first, and the timing stage also waits while the frequency stage
    // reserves the CORDIC. The timing angle therefore waits at most for one frequency angle and
    // still ends within 64 cycles of the burst's last sample.
    assign frequency_grant = frequency_request && !angle_busy;
    assign timing_grant = timing_request && !angle_busy && !frequency_request && !frequency_reserve;

    always_ff @(posedge clock) begin
        if (reset) begin
            angle_busy <= 1'b0;
        end else if (frequency_grant || timing_grant) begin
            angle_busy <= 1'b1;
        end else if (angle_done) begin
            angle_busy <= 1'b0;
        end
    end

    always_ff @(posedge clock) begin
        if (frequency_grant || timing_grant) begin
            angle_for_frequency <= frequency_grant;
            angle_slot <= frequency_slot[2:0];
        end
    end

    cordic_vector u_cordic_vector (
        .clock (clock),
        .reset (reset),
        .start (frequency_grant || timing_grant),
        .x_in  (frequency_grant ? 32'(signed'(sum_real)) : 32'(signed'(power_sum))),
        .y_in  (frequency_grant ? 32'(signed'(sum_imaginary)) : 32'(signed'(cross_sum))),
        .done  (angle_done),
        .angle (angle)
    );

    // Scale the angles to tau and F
    assign timing_done = angle_done && !angle_for_frequency;
    assign timing = {angle[15], angle[15:7]};
    assign scaled_angle = 29'(signed'(angle)) * 29'sd7282;

    always_ff @(posedge clock) begin
        if (reset) begin
            frequency_done <= 1'b0;
        end else begin
            frequency_done <= angle_done && angle_for_frequency;
        end
    end

    always_ff @(posedge clock) begin
        if (angle_done && angle_for_frequency) begin
            frequency <= 16'(scaled_angle >>> 15);
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            finished_slot <= 4'd0;
        end else if (frequency_done) begin
            finished_slot <= next_slot(finished_slot);
        end
    end

    // Give the oldest finished burst to the lowest-numbered idle engine
    // No burst is given in the cycle of a start, because the engine lowers engine_idle only in
    // the next cycle.
    assign frequency_ready = dispatch_slot != finished_slot;
    assign dispatch = frequency_ready && engine_start == '0 && engine_idle != '0;

    always_comb begin
        engine_chosen = '0;
        for (int engine = ENGINES - 1; engine >= 0; engine--) begin
            if (engine_idle[engine]) begin
                engine_chosen = '0;
                engine_chosen[engine] = 1'b1;
            end
        end
    end

    always_ff @(posedge clock) begin
        if (reset) begin
            engine_start <= '0;
            dispatch_slot <= 4'd0;
        end else begin
            engine_start <= dispatch ? engine_chosen : '0;
            if (dispatch) begin
                dispatch_slot <= next_slot(dispatch_slot);
            end
        end
    end

    clock_gate u_job_gate (
        .clock       (clock),
        .enable      (dispatch),
        .test_enable (scan_enable),
        .gated_clock (job_clock)
    );

    always_ff @(posedge job_clock) begin
        job_tag <= entry_tag[dispatch_slot[2:0]];
        job_modulation <= entry_modulation[dispatch_slot[2:0]];
        job_symbols <= entry_symbols[dispatch_slot[2:0]];
        job_page0 <= entry_page0[dispatch_slot[2:0]];
        job_page1 <= entry_page1[dispatch_slot[2:0]];
        job_timing <= entry_timing[dispatch_slot[2:0]];
        job_frequency <= entry_frequency[dispatch_slot[2:0]];
    end

endmodule
