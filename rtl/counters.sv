// Event and busy counters

module counters #(
    parameter int ENGINES = 2
) (
    input  logic               clock,
    input  logic               core_reset,
    input  logic               scan_en,

    input  logic               burst_accepted,
    input  logic               burst_dropped,
    input  logic               burst_aborted,
    input  logic               sent_burst,
    input  logic               header_error,
    input  logic               align_error,
    input  logic [3:0]         overflow,
    input  logic               sent_word,
    input  logic [ENGINES-1:0] busy,

    input  logic               clear_request,
    input  logic [13:0]        clear_mask,

    output logic [13:0][31:0]  counter_value
);

    localparam int COUNTERS = 14;
    localparam int FIRST_BUSY = 11;

    logic                clear_seen;
    logic                clear_seen_before;
    logic                clear_now;
    logic [COUNTERS-1:0] increment;

    // Gather the events in counter order
    always_comb begin
        increment = '0;
        increment[0] = burst_accepted;
        increment[1] = burst_dropped;
        increment[2] = burst_aborted;
        increment[3] = sent_burst;
        increment[4] = header_error;
        increment[5] = align_error;
        increment[9:6] = overflow;
        increment[10] = sent_word;
        increment[FIRST_BUSY +: ENGINES] = busy;
    end

    // Take the clear request into core_clk
    // The request from axi_clk lasts two core cycles, so the clear acts only in the first cycle that clear_seen shows it.
    always_ff @(posedge clock) begin
        if (core_reset) begin
            clear_seen <= 1'b0;
            clear_seen_before <= 1'b0;
        end else begin
            clear_seen <= clear_request;
            clear_seen_before <= clear_seen;
        end
    end

    assign clear_now = clear_seen && !clear_seen_before;

    // Count, with a clear winning over an increment
    for (genvar index = 0; index < COUNTERS; index++) begin : g_counter

        if (index < FIRST_BUSY + ENGINES) begin : g_built

            logic        clear;
            logic        counter_clock;
            logic [31:0] count;

            assign clear = core_reset || (clear_now && clear_mask[index]);

            clock_gate u_counter_gate (
                .clock       (clock),
                .enable      (clear || increment[index]),
                .test_enable (scan_en),
                .gated_clock (counter_clock)
            );

            always_ff @(posedge counter_clock) begin
                if (clear) begin
                    count <= '0;
                end else begin
                    count <= count + 32'd1;
                end
            end

            assign counter_value[index] = count;

        end else begin : g_absent

            assign counter_value[index] = '0;

        end

    end

endmodule
