// Reset controller

module reset_ctrl (
    input  logic       core_clk,
    input  logic       axi_clk,
    input  logic       lane_clk0,
    input  logic       lane_clk1,
    input  logic       lane_clk2,
    input  logic       lane_clk3,
    input  logic       core_rst_n,
    input  logic       axi_rst_n,
    input  logic       lane_rst_n0,
    input  logic       lane_rst_n1,
    input  logic       lane_rst_n2,
    input  logic       lane_rst_n3,
    input  logic       test_mode,
    output logic       core_reset,
    output logic       axi_reset,
    output logic [3:0] lane_reset,
    output logic [3:0] lane_clear,
    output logic [3:0] core_lane_clear,
    output logic       axi_core_reset
);

    logic [3:0] lane_clock;
    logic [3:0] lane_pin_reset;
    logic       core_pin_reset;
    logic       axi_pin_reset;
    logic       core_synchronized;
    logic       axi_synchronized;
    logic       axi_core_synchronized;
    logic [3:0] lane_synchronized;
    logic [3:0] lane_core_synchronized;
    logic [3:0] core_lane_synchronized;

    assign lane_clock = {lane_clk3, lane_clk2, lane_clk1, lane_clk0};
    assign lane_pin_reset = ~{lane_rst_n3, lane_rst_n2, lane_rst_n1, lane_rst_n0};
    assign core_pin_reset = ~core_rst_n;
    assign axi_pin_reset = ~axi_rst_n;

    // Synchronize core reset
    sync_2ff u_core_sync (
        .clock    (core_clk),
        .clear    (1'b0),
        .data_in  (core_pin_reset),
        .data_out (core_synchronized)
    );

    assign core_reset = test_mode ? core_pin_reset : core_synchronized;

    // Synchronize AXI reset
    sync_2ff u_axi_sync (
        .clock    (axi_clk),
        .clear    (1'b0),
        .data_in  (axi_pin_reset),
        .data_out (axi_synchronized)
    );

    assign axi_reset = test_mode ? axi_pin_reset : axi_synchronized;

    // Pass core reset status to AXI
    sync_2ff u_axi_core_sync (
        .clock    (axi_clk),
        .clear    (1'b0),
        .data_in  (core_reset),
        .data_out (axi_core_synchronized)
    );

    assign axi_core_reset = test_mode ? core_pin_reset : axi_core_synchronized;

    // Lane resets and elastic-buffer clears
    // Each buffer half clears on its own clock while either side is in reset, so a reset of one side alone leaves no stale word or torn pointer.
    for (genvar lane = 0; lane < 4; lane++) begin : g_lane

        sync_2ff u_lane_sync (
            .clock    (lane_clock[lane]),
            .clear    (1'b0),
            .data_in  (lane_pin_reset[lane]),
            .data_out (lane_synchronized[lane])
        );

        sync_2ff u_lane_core_sync (
            .clock    (lane_clock[lane]),
            .clear    (1'b0),
            .data_in  (core_reset),
            .data_out (lane_core_synchronized[lane])
        );

        sync_2ff u_core_lane_sync (
            .clock    (core_clk),
            .clear    (1'b0),
            .data_in  (lane_reset[lane]),
            .data_out (core_lane_synchronized[lane])
        );

        assign lane_reset[lane] = test_mode ? lane_pin_reset[lane] : lane_synchronized[lane];
        assign lane_clear[lane] = lane_reset[lane] | (test_mode ? core_pin_reset : lane_core_synchronized[lane]);
        assign core_lane_clear[lane] = core_reset | (test_mode ? lane_pin_reset[lane] : core_lane_synchronized[lane]);

    end

endmodule
