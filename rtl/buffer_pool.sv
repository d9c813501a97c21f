// Burst and symbol buffer pool

module buffer_pool #(
    parameter int ENGINES = 2
) (
    input  logic                     clock,
    input  logic                     core_reset,
    input  logic                     scan_en,

    input  logic                     write_enable,
    input  logic [2:0]               write_page,
    input  logic [8:0]               write_address,
    input  logic [31:0]              write_data,

    input  logic [ENGINES-1:0]       symbol_write_enable,
    input  logic [ENGINES-1:0][8:0]  symbol_write_address,
    input  logic [ENGINES-1:0][31:0] symbol_write_data,
    input  logic [ENGINES-1:0][3:0]  symbol_write_mask,

    input  logic                     timing_read_enable,
    input  logic [2:0]               timing_read_page,
    input  logic [8:0]               timing_read_address,
    output logic [31:0]              timing_read_data,

    input  logic                     frequency_read_enable,
    input  logic [2:0]               frequency_read_page,
    input  logic [8:0]               frequency_read_address,
    output logic [31:0]              frequency_read_data,

    input  logic [ENGINES-1:0]       engine_read_enable,
    input  logic [ENGINES-1:0][2:0]  engine_read_page,
    input  logic [ENGINES-1:0][8:0]  engine_read_address,
    output logic [ENGINES-1:0][31:0] engine_read_data
);

    localparam int PAGES = 6;
    localparam logic [2:0] SYMBOL_PAGE = 3'd6;

    logic [PAGES-1:0]         burst_write_chip_select_n;
    logic [PAGES-1:0][8:0]    burst_write_address_staged;
    logic [PAGES-1:0][31:0]   burst_write_data_staged;
    logic [PAGES-1:0]         burst_read_chip_select_n;
    logic [PAGES-1:0][8:0]    burst_read_address_staged;
    logic [PAGES-1:0][31:0]   burst_read_data_macro;
    logic [PAGES-1:0][31:0]   burst_read_data_staged;
    logic [ENGINES-1:0]       symbol_write_chip_select_n;
    logic [ENGINES-1:0][8:0]  symbol_write_address_staged;
    logic [ENGINES-1:0][31:0] symbol_write_data_staged;
    logic [ENGINES-1:0][3:0]  symbol_write_mask_staged;
    logic [ENGINES-1:0]       symbol_read_chip_select_n;
    logic [ENGINES-1:0][8:0]  symbol_read_address_staged;
    logic [ENGINES-1:0][31:0] symbol_read_data_macro;
    logic [ENGINES-1:0][31:0] symbol_read_data_staged;
    logic [2:0][2:0]          timing_page_delay;
    logic [2:0][2:0]          frequency_page_delay;
    logic [2:0][ENGINES-1:0][2:0] engine_page_delay;

    // Stage burst page requests at each macro
    // Each port 1 has one client at a time, so the requests for a page are merged without arbitration.
    for (genvar page = 0; page < PAGES; page++) begin : g_burst

        logic       write_select;
        logic       read_select;
        logic [8:0] read_address;
        logic        read_pending;
        logic        staging_clock;
        logic [31:0] staged_word;

        assign write_select = write_enable && write_page == page;

        always_comb begin
            read_select = 1'b0;
            read_address = '0;
            if (timing_read_enable && timing_read_page == page) begin
                read_select = 1'b1;
                read_address = read_address | timing_read_address;
            end
            if (frequency_read_enable && frequency_read_page == page) begin
                read_select = 1'b1;
                read_address = read_address | frequency_read_address;
            end
            for (int engine = 0; engine < ENGINES; engine++) begin
                if (engine_read_enable[engine] && engine_read_page[engine] == page) begin
                    read_select = 1'b1;
                    read_address = read_address | engine_read_address[engine];
                end
            end
        end

        always_ff @(posedge clock) begin
            if (core_reset) begin
                burst_write_chip_select_n[page] <= 1'b1;
                burst_read_chip_select_n[page] <= 1'b1;
                read_pending <= 1'b0;
            end else begin
                burst_write_chip_select_n[page] <= !write_select;
                burst_read_chip_select_n[page] <= !read_select;
                read_pending <= !burst_read_chip_select_n[page];
            end
        end

        always_ff @(posedge clock) begin
            burst_write_address_staged[page] <= write_address;
            burst_write_data_staged[page] <= write_data;
            burst_read_address_staged[page] <= read_address;
        end

        // Stage read data after the falling edge
        // The macro drives dout1 unknown after every rising edge, so the staging flops load only in the cycle after a read and hold otherwise.
        clock_gate u_staging_gate (
            .clock       (clock),
            .enable      (read_pending),
            .test_enable (scan_en),
            .gated_clock (staging_clock)
        );

        always_ff @(posedge staging_clock) begin
            staged_word <= burst_read_data_macro[page];
        end

        assign burst_read_data_staged[page] = staged_word;

    end

    // Stage symbol buffer requests at each macro
    // Each engine alone writes port 0 and reads port 1 of its own macro.
    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_symbol

        logic        read_select;
        logic        read_pending;
        logic        staging_clock;
        logic [31:0] staged_word;

        assign read_select = engine_read_enable[engine] && engine_read_page[engine] == SYMBOL_PAGE;

        always_ff @(posedge clock) begin
            if (core_reset) begin
                symbol_write_chip_select_n[engine] <= 1'b1;
                symbol_read_chip_select_n[engine] <= 1'b1;
                read_pending <= 1'b0;
            end else begin
                symbol_write_chip_select_n[engine] <= !symbol_write_enable[engine];
                symbol_read_chip_select_n[engine] <= !read_select;
                read_pending <= !symbol_read_chip_select_n[engine];
            end
        end

        always_ff @(posedge clock) begin
            symbol_write_address_staged[engine] <= symbol_write_address[engine];
            symbol_write_data_staged[engine] <= symbol_write_data[engine];
            symbol_write_mask_staged[engine] <= symbol_write_mask[engine];
            symbol_read_address_staged[engine] <= engine_read_address[engine];
        end

        // Stage read data after the falling edge
        clock_gate u_staging_gate (
            .clock       (clock),
            .enable      (read_pending),
            .test_enable (scan_en),
            .gated_clock (staging_clock)
        );

        always_ff @(posedge staging_clock) begin
            staged_word <= symbol_read_data_macro[engine];
        end

        assign symbol_read_data_staged[engine] = staged_word;

    end

    // Burst macros
    sram_512x32 u_burst_ram_0 (
        .clk0   (clock),
        .csb0   (burst_write_chip_select_n[0]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (burst_write_address_staged[0]),
        .din0   (burst_write_data_staged[0]),
        .dout0  (),
        .clk1   (clock),
        .csb1   (burst_read_chip_select_n[0]),
        .addr1  (burst_read_address_staged[0]),
        .dout1  (burst_read_data_macro[0])
    );

    sram_512x32 u_burst_ram_1 (
        .clk0   (clock),
        .csb0   (burst_write_chip_select_n[1]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (burst_write_address_staged[1]),
        .din0   (burst_write_data_staged[1]),
        .dout0  (),
        .clk1   (clock),
        .csb1   (burst_read_chip_select_n[1]),
        .addr1  (burst_read_address_staged[1]),
        .dout1  (burst_read_data_macro[1])
    );

    sram_512x32 u_burst_ram_2 (
        .clk0   (clock),
        .csb0   (burst_write_chip_select_n[2]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (burst_write_address_staged[2]),
        .din0   (burst_write_data_staged[2]),
        .dout0  (),
        .clk1   (clock),
        .csb1   (burst_read_chip_select_n[2]),
        .addr1  (burst_read_address_staged[2]),
        .dout1  (burst_read_data_macro[2])
    );

    sram_512x32 u_burst_ram_3 (
        .clk0   (clock),
        .csb0   (burst_write_chip_select_n[3]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (burst_write_address_staged[3]),
        .din0   (burst_write_data_staged[3]),
        .dout0  (),
        .clk1   (clock),
        .csb1   (burst_read_chip_select_n[3]),
        .addr1  (burst_read_address_staged[3]),
        .dout1  (burst_read_data_macro[3])
    );

    sram_512x32 u_burst_ram_4 (
        .clk0   (clock),
        .csb0   (burst_write_chip_select_n[4]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (burst_write_address_staged[4]),
        .din0   (burst_write_data_staged[4]),
        .dout0  (),
        .clk1   (clock),
        .csb1   (burst_read_chip_select_n[4]),
        .addr1  (burst_read_address_staged[4]),
        .dout1  (burst_read_data_macro[4])
    );

    sram_512x32 u_burst_ram_5 (
        .clk0   (clock),
        .csb0   (burst_write_chip_select_n[5]),
        .web0   (1'b0),
        .wmask0 (4'b1111),
        .addr0  (burst_write_address_staged[5]),
        .din0   (burst_write_data_staged[5]),
        .dout0  (),
        .clk1   (clock),
        .csb1   (burst_read_chip_select_n[5]),
        .addr1  (burst_read_address_staged[5]),
        .dout1  (burst_read_data_macro[5])
    );

    // Symbol macros
    sram_512x32 u_symbol_ram_0 (
        .clk0   (clock),
        .csb0   (symbol_write_chip_select_n[0]),
        .web0   (1'b0),
        .wmask0 (symbol_write_mask_staged[0]),
        .addr0  (symbol_write_address_staged[0]),
        .din0   (symbol_write_data_staged[0]),
        .dout0  (),
        .clk1   (clock),
        .csb1   (symbol_read_chip_select_n[0]),
        .addr1  (symbol_read_address_staged[0]),
        .dout1  (symbol_read_data_macro[0])
    );

    sram_512x32 u_symbol_ram_1 (
        .clk0   (clock),
        .csb0   (symbol_write_chip_select_n[1]),
        .web0   (1'b0),
        .wmask0 (symbol_write_mask_staged[1]),
        .addr0  (symbol_write_address_staged[1]),
        .din0   (symbol_write_data_staged[1]),
        .dout0  (),
        .clk1   (clock),
        .csb1   (symbol_read_chip_select_n[1]),
        .addr1  (symbol_read_address_staged[1]),
        .dout1  (symbol_read_data_macro[1])
    );

    if (ENGINES > 2) begin : g_third_engine
        sram_512x32 u_symbol_ram_2 (
            .clk0   (clock),
            .csb0   (symbol_write_chip_select_n[2]),
            .web0   (1'b0),
            .wmask0 (symbol_write_mask_staged[2]),
            .addr0  (symbol_write_address_staged[2]),
            .din0   (symbol_write_data_staged[2]),
            .dout0  (),
            .clk1   (clock),
            .csb1   (symbol_read_chip_select_n[2]),
            .addr1  (symbol_read_address_staged[2]),
            .dout1  (symbol_read_data_macro[2])
        );
    end

    // Delay each client's page to its staged data
    always_ff @(posedge clock) begin
        timing_page_delay[0] <= timing_read_page;
        frequency_page_delay[0] <= frequency_read_page;
        engine_page_delay[0] <= engine_read_page;
        for (int stage = 1; stage < 3; stage++) begin
            timing_page_delay[stage] <= timing_page_delay[stage - 1];
            frequency_page_delay[stage] <= frequency_page_delay[stage - 1];
            engine_page_delay[stage] <= engine_page_delay[stage - 1];
        end
    end

    // Register each client's read mux
    always_ff @(posedge clock) begin
        timing_read_data <= burst_read_data_staged[timing_page_delay[2]];
        frequency_read_data <= burst_read_data_staged[frequency_page_delay[2]];
        for (int engine = 0; engine < ENGINES; engine++) begin
            if (engine_page_delay[2][engine] == SYMBOL_PAGE) begin
                engine_read_data[engine] <= symbol_read_data_staged[engine];
            end else begin
                engine_read_data[engine] <= burst_read_data_staged[engine_page_delay[2][engine]];
            end
        end
    end

endmodule
