// AXI4-Lite registers

module axi_regs #(
    parameter int ENGINES = 2
) (
    input  logic              clock,
    input  logic              axi_reset,
    input  logic              axi_core_reset,
    input  logic              scan_en,

    input  logic [11:0]       s_axi_awaddr,
    input  logic              s_axi_awvalid,
    output logic              s_axi_awready,
    input  logic [31:0]       s_axi_wdata,
    input  logic [3:0]        s_axi_wstrb,
    input  logic              s_axi_wvalid,
    output logic              s_axi_wready,
    output logic [1:0]        s_axi_bresp,
    output logic              s_axi_bvalid,
    input  logic              s_axi_bready,
    input  logic [11:0]       s_axi_araddr,
    input  logic              s_axi_arvalid,
    output logic              s_axi_arready,
    output logic [31:0]       s_axi_rdata,
    output logic [1:0]        s_axi_rresp,
    output logic              s_axi_rvalid,
    input  logic              s_axi_rready,

    output logic              capture_enable,
    output logic [63:0]       unique_word,
    output logic [31:0]       pilot_pattern,
    output logic [9:0]        radius_inner,
    output logic [9:0]        radius_outer,
    output logic              clear_request,
    output logic [13:0]       clear_mask,

    input  logic [11:0]       status,
    input  logic [13:0][31:0] counter_value
);

    localparam logic [1:0] RESPONSE_OKAY = 2'b00;
    localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
    localparam logic [1:0] RESPONSE_DECERR = 2'b11;

    localparam logic [31:0] IDENTITY = 32'h4244_4D01;
    localparam logic [63:0] UNIQUE_WORD_RESET = 64'h9D2B_C4E6_1E3C_5A78;
    localparam logic [31:0] PILOT_RESET = 32'h6A95_F00F;
    localparam logic [9:0] RADIUS_INNER_RESET = 10'd29;
    localparam logic [9:0] RADIUS_OUTER_RESET = 10'd82;

    // Word addresses
    localparam logic [9:0] ADDRESS_ID = 10'h000;
    localparam logic [9:0] ADDRESS_CONTROL = 10'h001;
    localparam logic [9:0] ADDRESS_STATUS = 10'h002;
    localparam logic [9:0] ADDRESS_RESET_STATUS = 10'h003;
    localparam logic [9:0] ADDRESS_COUNTER_CLEAR = 10'h004;
    localparam logic [9:0] ADDRESS_CONFIG = 10'h005;
    localparam logic [9:0] ADDRESS_UW_LO = 10'h008;
    localparam logic [9:0] ADDRESS_UW_HI = 10'h009;
    localparam logic [9:0] ADDRESS_PILOT = 10'h00A;
    localparam logic [9:0] ADDRESS_APSK_RADIUS = 10'h00C;
    localparam logic [9:0] ADDRESS_COUNTER_FIRST = 10'h040;
    localparam logic [9:0] ADDRESS_COUNTER_LAST = 10'h04D;

    logic [9:0]  write_word;
    logic [9:0]  read_word;
    logic        write_accept;
    logic        read_accept;
    logic        write_mapped;
    logic        write_core;
    logic        write_blocked;
    logic [1:0]  write_response;
    logic        read_mapped;
    logic        read_core;
    logic [31:0] read_value;
    logic        clear_write;
    logic        clear_mask_clock;
    logic        read_data_clock;
    logic        write_response_valid;
    logic        read_response_valid;

    assign write_word = s_axi_awaddr[11:2];
    assign read_word = s_axi_araddr[11:2];

    // Handshakes
    // The readies are gates rather than flops, so that a transfer offered in the first cycle after reset is taken in that cycle.
    // Both valids are gated too, because their flops clear only at the first edge in reset.
    assign write_accept = s_axi_awvalid && s_axi_wvalid && !write_response_valid && !axi_reset;
    assign s_axi_awready = write_accept;
    assign s_axi_wready = write_accept;
    assign s_axi_arready = !read_response_valid && !axi_reset;
    assign read_accept = s_axi_arvalid && s_axi_arready;
    assign s_axi_bvalid = write_response_valid && !axi_reset;
    assign s_axi_rvalid = read_response_valid && !axi_reset;

    // Decode the write address
    always_comb begin
        write_mapped = 1'b1;
        write_core = 1'b0;
        case (write_word)
            ADDRESS_ID, ADDRESS_CONTROL, ADDRESS_RESET_STATUS, ADDRESS_CONFIG,
            ADDRESS_UW_LO, ADDRESS_UW_HI, ADDRESS_PILOT, ADDRESS_APSK_RADIUS: begin
                write_core = 1'b0;
            end
            ADDRESS_STATUS, ADDRESS_COUNTER_CLEAR: begin
                write_core = 1'b1;
            end
            default: begin
                write_mapped = write_word >= ADDRESS_COUNTER_FIRST && write_word <= ADDRESS_COUNTER_LAST;
                write_core = write_mapped;
            end
        endcase
    end

    assign write_blocked = write_core && axi_core_reset;

    always_comb begin
        if (!write_mapped) begin
            write_response = RESPONSE_DECERR;
        end else if (write_blocked) begin
            write_response = RESPONSE_SLVERR;
        end else begin
            write_response = RESPONSE_OKAY;
        end
    end

    // Answer writes
    always_ff @(posedge clock) begin
        if (axi_reset) begin
            write_response_valid <= 1'b0;
            s_axi_bresp <= RESPONSE_OKAY;
        end else if (write_accept) begin
            write_response_valid <= 1'b1;
            s_axi_bresp <= write_response;
        end else if (s_axi_bready) begin
            write_response_valid <= 1'b0;
        end
    end

    // Capture enable
    always_ff @(posedge clock) begin
        if (axi_reset) begin
            capture_enable <= 1'b0;
        end else if (write_accept && write_word == ADDRESS_CONTROL && s_axi_wstrb[0]) begin
            capture_enable <= s_axi_wdata[0];
        end
    end

    // Unique word and pilot pattern, one clock gate per byte
    for (genvar byte_index = 0; byte_index < 8; byte_index++) begin : g_unique_word_byte

        logic       select;
        logic       byte_clock;
        logic [7:0] reset_value;
        logic [7:0] field;

        assign select = write_word == (byte_index < 4 ? ADDRESS_UW_LO : ADDRESS_UW_HI);
        assign reset_value = UNIQUE_WORD_RESET[8 * byte_index +: 8];

        clock_gate u_byte_gate (
            .clock       (clock),
            .enable      (axi_reset || (write_accept && select && s_axi_wstrb[byte_index % 4])),
            .test_enable (scan_en),
            .gated_clock (byte_clock)
        );

        always_ff @(posedge byte_clock) begin
            if (axi_reset) begin
                field <= reset_value;
            end else begin
                field <= s_axi_wdata[8 * (byte_index % 4) +: 8];
            end
        end

        assign unique_word[8 * byte_index +: 8] = field;

    end

    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_pilot_byte

        logic       byte_clock;
        logic [7:0] reset_value;
        logic [7:0] field;

        assign reset_value = PILOT_RESET[8 * byte_index +: 8];

        clock_gate u_byte_gate (
            .clock       (clock),
            .enable      (axi_reset || (write_accept && write_word == ADDRESS_PILOT && s_axi_wstrb[byte_index])),
            .test_enable (scan_en),
            .gated_clock (byte_clock)
        );

        always_ff @(posedge byte_clock) begin
            if (axi_reset) begin
                field <= reset_value;
            end else begin
                field <= s_axi_wdata[8 * byte_index +: 8];
            end
        end

        assign pilot_pattern[8 * byte_index +: 8] = field;

    end

    // Ring radii, one clock gate per byte
    for (genvar byte_index = 0; byte_index < 4; byte_index++) begin : g_radius_byte

        localparam int WIDTH = byte_index % 2 == 0 ? 8 : 2;
        localparam int LOW = 8 * (byte_index % 2);

        logic             byte_clock;
        logic [WIDTH-1:0] reset_value;
        logic [WIDTH-1:0] field;

        assign reset_value = byte_index < 2 ? RADIUS_INNER_RESET[LOW +: WIDTH] : RADIUS_OUTER_RESET[LOW +: WIDTH];

        clock_gate u_byte_gate (
            .clock       (clock),
            .enable      (axi_reset || (write_accept && write_word == ADDRESS_APSK_RADIUS && s_axi_wstrb[byte_index])),
            .test_enable (scan_en),
            .gated_clock (byte_clock)
        );

        always_ff @(posedge byte_clock) begin
            if (axi_reset) begin
                field <= reset_value;
            end else begin
                field <= s_axi_wdata[8 * byte_index +: WIDTH];
            end
        end

        if (byte_index < 2) begin : g_inner
            assign radius_inner[LOW +: WIDTH] = field;
        end else begin : g_outer
            assign radius_outer[LOW +: WIDTH] = field;
        end

    end

    // Counter clear request
    // The flag is high for one axi_clk cycle, and never in two successive ones, because a write is taken only while no response waits.
    assign clear_write = write_accept && write_word == ADDRESS_COUNTER_CLEAR && !axi_core_reset;

    always_ff @(posedge clock) begin
        if (axi_reset) begin
            clear_request <= 1'b0;
        end else begin
            clear_request <= clear_write;
        end
    end

    clock_gate u_clear_mask_gate (
        .clock       (clock),
        .enable      (clear_write),
        .test_enable (scan_en),
        .gated_clock (clear_mask_clock)
    );

    always_ff @(posedge clear_mask_clock) begin
        clear_mask[7:0] <= s_axi_wdata[7:0] & {8{s_axi_wstrb[0]}};
        clear_mask[13:8] <= s_axi_wdata[13:8] & {6{s_axi_wstrb[1]}};
    end

    // Decode the read address
    always_comb begin
        read_mapped = 1'b1;
        read_core = 1'b0;
        read_value = '0;
        case (read_word)
            ADDRESS_ID: begin
                read_value = IDENTITY;
            end
            ADDRESS_CONTROL: begin
                read_value[0] = capture_enable;
            end
            ADDRESS_STATUS: begin
                read_core = 1'b1;
                read_value[11:0] = status;
            end
            ADDRESS_RESET_STATUS: begin
                read_value[0] = axi_core_reset;
            end
            ADDRESS_COUNTER_CLEAR: begin
                read_core = 1'b1;
            end
            ADDRESS_CONFIG: begin
                read_value[1:0] = 2'(ENGINES);
            end
            ADDRESS_UW_LO: begin
                read_value = unique_word[31:0];
            end
            ADDRESS_UW_HI: begin
                read_value = unique_word[63:32];
            end
            ADDRESS_PILOT: begin
                read_value = pilot_pattern;
            end
            ADDRESS_APSK_RADIUS: begin
                read_value[9:0] = radius_inner;
                read_value[25:16] = radius_outer;
            end
            default: begin
                read_mapped = read_word >= ADDRESS_COUNTER_FIRST && read_word <= ADDRESS_COUNTER_LAST;
                read_core = read_mapped;
                if (read_mapped) begin
                    read_value = counter_value[read_word[3:0]];
                end
            end
        endcase
    end

    // Answer reads
    always_ff @(posedge clock) begin
        if (axi_reset) begin
            read_response_valid <= 1'b0;
            s_axi_rresp <= RESPONSE_OKAY;
        end else if (read_accept) begin
            read_response_valid <= 1'b1;
            if (!read_mapped) begin
                s_axi_rresp <= RESPONSE_DECERR;
            end else if (read_core && axi_core_reset) begin
                s_axi_rresp <= RESPONSE_SLVERR;
            end else begin
                s_axi_rresp <= RESPONSE_OKAY;
            end
        end else if (s_axi_rready) begin
            read_response_valid <= 1'b0;
        end
    end

    clock_gate u_read_data_gate (
        .clock       (clock),
        .enable      (read_accept),
        .test_enable (scan_en),
        .gated_clock (read_data_clock)
    );

    always_ff @(posedge read_data_clock) begin
        if (!read_mapped || (read_core && axi_core_reset)) begin
            s_axi_rdata <= '0;
        end else begin
            s_axi_rdata <= read_value;
        end
    end

endmodule
