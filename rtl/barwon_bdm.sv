// Barwon-BDM top level

module barwon_bdm #(
    parameter int ENGINES = 2
) (
    input  logic        core_clk,
    input  logic        axi_clk,
    input  logic        core_rst_n,
    input  logic        axi_rst_n,
    input  logic        scan_en,
    input  logic        test_mode,
    input  logic [11:0] scan_in,
    output logic [11:0] scan_out,

    input  logic        lane_clk0,
    input  logic        lane_rst_n0,
    input  logic [15:0] lane_data0,
    input  logic        lane_valid0,
    input  logic        lane_marker0,

    input  logic        lane_clk1,
    input  logic        lane_rst_n1,
    input  logic [15:0] lane_data1,
    input  logic        lane_valid1,
    input  logic        lane_marker1,

    input  logic        lane_clk2,
    input  logic        lane_rst_n2,
    input  logic [15:0] lane_data2,
    input  logic        lane_valid2,
    input  logic        lane_marker2,

    input  logic        lane_clk3,
    input  logic        lane_rst_n3,
    input  logic [15:0] lane_data3,
    input  logic        lane_valid3,
    input  logic        lane_marker3,

    output logic        soft_valid,
    input  logic        soft_ready,
    output logic [23:0] soft_llr,
    output logic [1:0]  soft_count,
    output logic        soft_first,
    output logic        soft_last,
    output logic [3:0]  soft_tag,

    input  logic [11:0] s_axi_awaddr,
    input  logic        s_axi_awvalid,
    output logic        s_axi_awready,
    input  logic [31:0] s_axi_wdata,
    input  logic [3:0]  s_axi_wstrb,
    input  logic        s_axi_wvalid,
    output logic        s_axi_wready,
    output logic [1:0]  s_axi_bresp,
    output logic        s_axi_bvalid,
    input  logic        s_axi_bready,
    input  logic [11:0] s_axi_araddr,
    input  logic        s_axi_arvalid,
    output logic        s_axi_arready,
    output logic [31:0] s_axi_rdata,
    output logic [1:0]  s_axi_rresp,
    output logic        s_axi_rvalid,
    input  logic        s_axi_rready
);

    // Resets
    logic       core_reset;
    logic       axi_reset;
    logic [3:0] lane_reset;
    logic [3:0] lane_clear;
    logic [3:0] core_lane_clear;
    logic       axi_core_reset;

    // Lanes
    logic [3:0][3:0]       write_pointer_gray;
    logic [3:0][7:0][17:0] buffer_words;
    logic [3:0]            overflow_toggle;
    logic [3:0][3:0]       read_pointer_gray;
    logic                  row_valid;
    logic [3:0][15:0]      row_data;
    logic [1:0]            row_kind;
    logic                  aligned;
    logic                  realign;
    logic                  align_error;
    logic [3:0]            overflow;

    // Capture
    logic                    write_enable;
    logic [2:0]              write_page;
    logic [8:0]              write_address;
    logic [31:0]             write_data;
    logic                    burst_start;
    logic [3:0]              burst_tag;
    logic [1:0]              burst_modulation;
    logic [10:0]             burst_symbols;
    logic [2:0]              burst_page0;
    logic [2:0]              burst_page1;
    logic [11:0]             samples_written;
    logic                    burst_end;
    logic                    burst_cancel;
    logic                    burst_accepted;
    logic                    burst_dropped;
    logic                    burst_aborted;
    logic                    header_error;
    logic                    capturing;
    logic [ENGINES-1:0]      page_free_valid;
    logic [ENGINES-1:0][2:0] page_free_page;

    // Estimator reads
    logic        timing_read_enable;
    logic [2:0]  timing_read_page;
    logic [8:0]  timing_read_address;
    logic [31:0] timing_read_data;
    logic        frequency_read_enable;
    logic [2:0]  frequency_read_page;
    logic [8:0]  frequency_read_address;
    logic [31:0] frequency_read_data;

    // Engine jobs
    logic [ENGINES-1:0] engine_start;
    logic [ENGINES-1:0] engine_idle;
    logic [3:0]         job_tag;
    logic [1:0]         job_modulation;
    logic [10:0]        job_symbols;
    logic [2:0]         job_page0;
    logic [2:0]         job_page1;
    logic [9:0]         job_timing;
    logic [15:0]        job_frequency;

    // Engine memories
    logic [ENGINES-1:0]       engine_read_enable;
    logic [ENGINES-1:0][2:0]  engine_read_page;
    logic [ENGINES-1:0][8:0]  engine_read_address;
    logic [ENGINES-1:0][31:0] engine_read_data;
    logic [ENGINES-1:0]       symbol_write_enable;
    logic [ENGINES-1:0][8:0]  symbol_write_address;
    logic [ENGINES-1:0][31:0] symbol_write_data;
    logic [ENGINES-1:0][3:0]  symbol_write_mask;

    // Soft bits
    logic [ENGINES-1:0]       pass2_request;
    logic [ENGINES-1:0]       pass2_grant;
    logic                     room;
    logic [ENGINES-1:0]       word_valid;
    logic [ENGINES-1:0][23:0] word_llr;
    logic [ENGINES-1:0][1:0]  word_count;
    logic [ENGINES-1:0]       word_first;
    logic [ENGINES-1:0]       word_last;
    logic [ENGINES-1:0][3:0]  word_tag;
    logic [ENGINES-1:0]       busy;
    logic                     sent_word;
    logic                     sent_burst;

    // Registers
    logic              capture_enable;
    logic [63:0]       unique_word;
    logic [31:0]       pilot_pattern;
    logic [9:0]        radius_inner;
    logic [9:0]        radius_outer;
    logic              clear_request;
    logic [13:0]       clear_mask;
    logic [11:0]       status;
    logic [13:0][31:0] counter_value;

    // Tie off the scan outputs
    // The flow inserts the chains and drives these ports.
    assign scan_out = '0;

    reset_ctrl u_reset_ctrl (
        .core_clk        (core_clk),
        .axi_clk         (axi_clk),
        .lane_clk0       (lane_clk0),
        .lane_clk1       (lane_clk1),
        .lane_clk2       (lane_clk2),
        .lane_clk3       (lane_clk3),
        .core_rst_n      (core_rst_n),
        .axi_rst_n       (axi_rst_n),
        .lane_rst_n0     (lane_rst_n0),
        .lane_rst_n1     (lane_rst_n1),
        .lane_rst_n2     (lane_rst_n2),
        .lane_rst_n3     (lane_rst_n3),
        .test_mode       (test_mode),
        .core_reset      (core_reset),
        .axi_reset       (axi_reset),
        .lane_reset      (lane_reset),
        .lane_clear      (lane_clear),
        .core_lane_clear (core_lane_clear),
        .axi_core_reset  (axi_core_reset)
    );

    lane_rx u_lane_rx_0 (
        .clock              (lane_clk0),
        .lane_clear         (lane_clear[0]),
        .scan_en            (scan_en),
        .lane_data          (lane_data0),
        .lane_valid         (lane_valid0),
        .lane_marker        (lane_marker0),
        .read_pointer_gray  (read_pointer_gray[0]),
        .write_pointer_gray (write_pointer_gray[0]),
        .buffer_words       (buffer_words[0]),
        .overflow_toggle    (overflow_toggle[0])
    );

    lane_rx u_lane_rx_1 (
        .clock              (lane_clk1),
        .lane_clear         (lane_clear[1]),
        .scan_en            (scan_en),
        .lane_data          (lane_data1),
        .lane_valid         (lane_valid1),
        .lane_marker        (lane_marker1),
        .read_pointer_gray  (read_pointer_gray[1]),
        .write_pointer_gray (write_pointer_gray[1]),
        .buffer_words       (buffer_words[1]),
        .overflow_toggle    (overflow_toggle[1])
    );

    lane_rx u_lane_rx_2 (
        .clock              (lane_clk2),
        .lane_clear         (lane_clear[2]),
        .scan_en            (scan_en),
        .lane_data          (lane_data2),
        .lane_valid         (lane_valid2),
        .lane_marker        (lane_marker2),
        .read_pointer_gray  (read_pointer_gray[2]),
        .write_pointer_gray (write_pointer_gray[2]),
        .buffer_words       (buffer_words[2]),
        .overflow_toggle    (overflow_toggle[2])
    );

    lane_rx u_lane_rx_3 (
        .clock              (lane_clk3),
        .lane_clear         (lane_clear[3]),
        .scan_en            (scan_en),
        .lane_data          (lane_data3),
        .lane_valid         (lane_valid3),
        .lane_marker        (lane_marker3),
        .read_pointer_gray  (read_pointer_gray[3]),
        .write_pointer_gray (write_pointer_gray[3]),
        .buffer_words       (buffer_words[3]),
        .overflow_toggle    (overflow_toggle[3])
    );

    lane_align u_lane_align (
        .clock              (core_clk),
        .core_reset         (core_reset),
        .core_lane_clear    (core_lane_clear),
        .scan_en            (scan_en),
        .write_pointer_gray (write_pointer_gray),
        .buffer_words       (buffer_words),
        .overflow_toggle    (overflow_toggle),
        .read_pointer_gray  (read_pointer_gray),
        .row_valid          (row_valid),
        .row_data           (row_data),
        .row_kind           (row_kind),
        .aligned            (aligned),
        .realign            (realign),
        .align_error        (align_error),
        .overflow           (overflow)
    );

    burst_capture #(
        .ENGINES (ENGINES)
    ) u_burst_capture (
        .clock            (core_clk),
        .core_reset       (core_reset),
        .scan_en          (scan_en),
        .capture_enable   (capture_enable),
        .row_valid        (row_valid),
        .row_data         (row_data),
        .row_kind         (row_kind),
        .realign          (realign),
        .page_free_valid  (page_free_valid),
        .page_free_page   (page_free_page),
        .write_enable     (write_enable),
        .write_page       (write_page),
        .write_address    (write_address),
        .write_data       (write_data),
        .burst_start      (burst_start),
        .burst_tag        (burst_tag),
        .burst_modulation (burst_modulation),
        .burst_symbols    (burst_symbols),
        .burst_page0      (burst_page0),
        .burst_page1      (burst_page1),
        .samples_written  (samples_written),
        .burst_end        (burst_end),
        .burst_cancel     (burst_cancel),
        .burst_accepted   (burst_accepted),
        .burst_dropped    (burst_dropped),
        .burst_aborted    (burst_aborted),
        .header_error     (header_error),
        .capturing        (capturing)
    );

    buffer_pool #(
        .ENGINES (ENGINES)
    ) u_buffer_pool (
        .clock                  (core_clk),
        .core_reset             (core_reset),
        .scan_en                (scan_en),
        .write_enable           (write_enable),
        .write_page             (write_page),
        .write_address          (write_address),
        .write_data             (write_data),
        .symbol_write_enable    (symbol_write_enable),
        .symbol_write_address   (symbol_write_address),
        .symbol_write_data      (symbol_write_data),
        .symbol_write_mask      (symbol_write_mask),
        .timing_read_enable     (timing_read_enable),
        .timing_read_page       (timing_read_page),
        .timing_read_address    (timing_read_address),
        .timing_read_data       (timing_read_data),
        .frequency_read_enable  (frequency_read_enable),
        .frequency_read_page    (frequency_read_page),
        .frequency_read_address (frequency_read_address),
        .frequency_read_data    (frequency_read_data),
        .engine_read_enable     (engine_read_enable),
        .engine_read_page       (engine_read_page),
        .engine_read_address    (engine_read_address),
        .engine_read_data       (engine_read_data)
    );

    estimator #(
        .ENGINES (ENGINES)
    ) u_estimator (
        .clock                  (core_clk),
        .reset                  (core_reset),
        .scan_enable            (scan_en),
        .unique_word            (unique_word),
        .pilot_pattern          (pilot_pattern),
        .burst_start            (burst_start),
        .burst_tag              (burst_tag),
        .burst_modulation       (burst_modulation),
        .burst_symbols          (burst_symbols),
        .burst_page0            (burst_page0),
        .burst_page1            (burst_page1),
        .samples_written        (samples_written),
        .burst_end              (burst_end),
        .burst_cancel           (burst_cancel),
        .timing_read_enable     (timing_read_enable),
        .timing_read_page       (timing_read_page),
        .timing_read_address    (timing_read_address),
        .timing_read_data       (timing_read_data),
        .frequency_read_enable  (frequency_read_enable),
        .frequency_read_page    (frequency_read_page),
        .frequency_read_address (frequency_read_address),
        .frequency_read_data    (frequency_read_data),
        .engine_start           (engine_start),
        .engine_idle            (engine_idle),
        .job_tag                (job_tag),
        .job_modulation         (job_modulation),
        .job_symbols            (job_symbols),
        .job_page0              (job_page0),
        .job_page1              (job_page1),
        .job_timing             (job_timing),
        .job_frequency          (job_frequency)
    );

    // Correction engines
    for (genvar engine = 0; engine < ENGINES; engine++) begin : g_engine

        correction_engine u_correction_engine (
            .clock                (core_clk),
            .reset                (core_reset),
            .scan_enable          (scan_en),
            .unique_word          (unique_word),
            .pilot_pattern        (pilot_pattern),
            .radius_inner         (radius_inner),
            .radius_outer         (radius_outer),
            .engine_start         (engine_start[engine]),
            .engine_idle          (engine_idle[engine]),
            .job_tag              (job_tag),
            .job_modulation       (job_modulation),
            .job_symbols          (job_symbols),
            .job_page0            (job_page0),
            .job_page1            (job_page1),
            .job_timing           (job_timing),
            .job_frequency        (job_frequency),
            .read_enable          (engine_read_enable[engine]),
            .read_page            (engine_read_page[engine]),
            .read_address         (engine_read_address[engine]),
            .read_data            (engine_read_data[engine]),
            .symbol_write_enable  (symbol_write_enable[engine]),
            .symbol_write_address (symbol_write_address[engine]),
            .symbol_write_data    (symbol_write_data[engine]),
            .symbol_write_mask    (symbol_write_mask[engine]),
            .page_free_valid      (page_free_valid[engine]),
            .page_free_page       (page_free_page[engine]),
            .pass2_request        (pass2_request[engine]),
            .pass2_grant          (pass2_grant[engine]),
            .room                 (room),
            .word_valid           (word_valid[engine]),
            .word_llr             (word_llr[engine]),
            .word_count           (word_count[engine]),
            .word_first           (word_first[engine]),
            .word_last            (word_last[engine]),
            .word_tag             (word_tag[engine]),
            .busy                 (busy[engine])
        );

    end

    soft_out #(
        .ENGINES (ENGINES)
    ) u_soft_out (
        .clock         (core_clk),
        .core_reset    (core_reset),
        .scan_en       (scan_en),
        .engine_start  (engine_start),
        .pass2_request (pass2_request),
        .pass2_grant   (pass2_grant),
        .room          (room),
        .word_valid    (word_valid),
        .word_llr      (word_llr),
        .word_count    (word_count),
        .word_first    (word_first),
        .word_last     (word_last),
        .word_tag      (word_tag),
        .soft_valid    (soft_valid),
        .soft_ready    (soft_ready),
        .soft_llr      (soft_llr),
        .soft_count    (soft_count),
        .soft_first    (soft_first),
        .soft_last     (soft_last),
        .soft_tag      (soft_tag),
        .sent_word     (sent_word),
        .sent_burst    (sent_burst)
    );

    counters #(
        .ENGINES (ENGINES)
    ) u_counters (
        .clock          (core_clk),
        .core_reset     (core_reset),
        .scan_en        (scan_en),
        .burst_accepted (burst_accepted),
        .burst_dropped  (burst_dropped),
        .burst_aborted  (burst_aborted),
        .sent_burst     (sent_burst),
        .header_error   (header_error),
        .align_error    (align_error),
        .overflow       (overflow),
        .sent_word      (sent_word),
        .busy           (busy),
        .clear_request  (clear_request),
        .clear_mask     (clear_mask),
        .counter_value  (counter_value)
    );

    // Gather the core status
    always_comb begin
        status = '0;
        status[0] = aligned;
        status[1] = capturing;
        status[4 +: ENGINES] = ~engine_idle;
        status[11:8] = core_lane_clear;
    end

    axi_regs #(
        .ENGINES (ENGINES)
    ) u_axi_regs (
        .clock          (axi_clk),
        .axi_reset      (axi_reset),
        .axi_core_reset (axi_core_reset),
        .scan_en        (scan_en),
        .s_axi_awaddr   (s_axi_awaddr),
        .s_axi_awvalid  (s_axi_awvalid),
        .s_axi_awready  (s_axi_awready),
        .s_axi_wdata    (s_axi_wdata),
        .s_axi_wstrb    (s_axi_wstrb),
        .s_axi_wvalid   (s_axi_wvalid),
        .s_axi_wready   (s_axi_wready),
        .s_axi_bresp    (s_axi_bresp),
        .s_axi_bvalid   (s_axi_bvalid),
        .s_axi_bready   (s_axi_bready),
        .s_axi_araddr   (s_axi_araddr),
        .s_axi_arvalid  (s_axi_arvalid),
        .s_axi_arready  (s_axi_arready),
        .s_axi_rdata    (s_axi_rdata),
        .s_axi_rresp    (s_axi_rresp),
        .s_axi_rvalid   (s_axi_rvalid),
        .s_axi_rready   (s_axi_rready),
        .capture_enable (capture_enable),
        .unique_word    (unique_word),
        .pilot_pattern  (pilot_pattern),
        .radius_inner   (radius_inner),
        .radius_outer   (radius_outer),
        .clear_request  (clear_request),
        .clear_mask     (clear_mask),
        .status         (status),
        .counter_value  (counter_value)
    );

endmodule
