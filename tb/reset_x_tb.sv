// Four-state reset testbench

`timescale 1ns / 1ps

module reset_x_tb;

  localparam int LANES = 4;

  // Clock periods and phases
  localparam real CORE_HALF = 6.0;
  localparam real AXI_HALF = 12.0;
  localparam real LANE_HALF = 20.0;
  localparam real CORE_FIRST_EDGE = 6.0;
  localparam real LANE_PHASE_STEP = 11.0;
  localparam real LANE_PHASE_START = 2.0;

  // Minimum reset lengths, in cycles of each reset's own clock
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int LANE_RESET_CYCLES = 8;

  // Input timing after the launching edge
  localparam real RELEASE_DELAY = 3.0;
  localparam real DRIVE_DELAY = 3.0;
  localparam real LANE_DRIVE_DELAY = 6.0;

  // Lane stream
  localparam int MARKER_SPACING = 128;
  localparam int MARKER_OFFSET = 8;
  localparam int HEADER_WORD = 24;
  localparam int BURST_SYMBOLS = 128;
  localparam int BURST_ROWS = BURST_SYMBOLS * 2 / LANES;
  localparam logic [15:0] HEADER_SYNC_LOW = 16'h1ACF;
  localparam logic [15:0] HEADER_SYNC_HIGH = 16'hFC1D;
  localparam logic [15:0] FORMAT_QPSK = 16'(BURST_SYMBOLS);
  localparam int HEADERLESS_ROWS = 4;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_RESET_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_UW_LO = 12'h020;
  localparam logic [11:0] ADDRESS_UNUSED = 12'h200;
  localparam logic [11:0] ADDRESS_BURSTS_ACCEPTED = 12'h100;
  localparam logic [11:0] ADDRESS_HEADER_ERRORS = 12'h110;
  localparam logic [11:0] ADDRESS_ALIGN_ERRORS = 12'h114;
  localparam logic [11:0] ADDRESS_SOFT_WORDS = 12'h128;
  localparam logic [31:0] UW_LO_RESET = 32'h1E3C_5A78;

  // Checked signals, the control outputs first
  localparam int SIGNALS = 15;
  localparam int CONTROL_SIGNALS = 13;

  logic core_clk = 1'b0;
  logic axi_clk = 1'b0;
  logic [LANES-1:0] lane_clk = '0;
  logic core_rst_n = 1'b0;
  logic axi_rst_n = 1'b0;
  logic [LANES-1:0] lane_rst_n = '0;

  logic [15:0] lane_data [LANES];
  logic [LANES-1:0] lane_valid = '0;
  logic [LANES-1:0] lane_marker = '0;

  logic soft_ready = 1'b0;
  wire soft_valid;
  wire [23:0] soft_llr;
  wire [1:0] soft_count;
  wire soft_first;
  wire soft_last;
  wire [3:0] soft_tag;

  logic [11:0] s_axi_awaddr = '0;
  logic s_axi_awvalid = 1'b0;
  wire s_axi_awready;
  logic [31:0] s_axi_wdata = '0;
  logic [3:0] s_axi_wstrb = '0;
  logic s_axi_wvalid = 1'b0;
  wire s_axi_wready;
  wire [1:0] s_axi_bresp;
  wire s_axi_bvalid;
  logic s_axi_bready = 1'b0;
  logic [11:0] s_axi_araddr = '0;
  logic s_axi_arvalid = 1'b0;
  wire s_axi_arready;
  wire [31:0] s_axi_rdata;
  wire [1:0] s_axi_rresp;
  wire s_axi_rvalid;
  logic s_axi_rready = 1'b0;
  wire [11:0] scan_out;

  // Check results
  int checks [SIGNALS];
  int unknowns [SIGNALS];
  bit traffic_done = 1'b0;
  int check_cycles;
  bit send_burst;
  int soft_words = 0;
  int soft_bursts = 0;

  barwon_bdm dut (
    .core_clk      (core_clk),
    .axi_clk       (axi_clk),
    .core_rst_n    (core_rst_n),
    .axi_rst_n     (axi_rst_n),
    .scan_en       (1'b0),
    .test_mode     (1'b0),
    .scan_in       (12'h000),
    .scan_out      (scan_out),
    .lane_clk0     (lane_clk[0]),
    .lane_rst_n0   (lane_rst_n[0]),
    .lane_data0    (lane_data[0]),
    .lane_valid0   (lane_valid[0]),
    .lane_marker0  (lane_marker[0]),
    .lane_clk1     (lane_clk[1]),
    .lane_rst_n1   (lane_rst_n[1]),
    .lane_data1    (lane_data[1]),
    .lane_valid1   (lane_valid[1]),
    .lane_marker1  (lane_marker[1]),
    .lane_clk2     (lane_clk[2]),
    .lane_rst_n2   (lane_rst_n[2]),
    .lane_data2    (lane_data[2]),
    .lane_valid2   (lane_valid[2]),
    .lane_marker2  (lane_marker[2]),
    .lane_clk3     (lane_clk[3]),
    .lane_rst_n3   (lane_rst_n[3]),
    .lane_data3    (lane_data[3]),
    .lane_valid3   (lane_valid[3]),
    .lane_marker3  (lane_marker[3]),
    .soft_valid    (soft_valid),
    .soft_ready    (soft_ready),
    .soft_llr      (soft_llr),
    .soft_count    (soft_count),
    .soft_first    (soft_first),
    .soft_last     (soft_last),
    .soft_tag      (soft_tag),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready)
  );

  // Choose the lane traffic
  initial begin
    $timeformat(-9, 0, " ns", 0);
    send_burst = $test$plusargs("burst");
    $display("lane traffic: %0s", send_burst ? "one QPSK burst of 128 symbols" : "markers and data rows without a header");
  end

  // Clocks
  // The rising edges of axi_clk fall on rising edges of core_clk, as the chip PLL gives them.
  initial begin
    #(CORE_FIRST_EDGE);
    forever begin
      core_clk = 1'b1;
      #(CORE_HALF) core_clk = 1'b0;
      #(CORE_HALF);
    end
  end

  initial begin
    #(CORE_FIRST_EDGE);
    forever begin
      axi_clk = 1'b1;
      #(AXI_HALF) axi_clk = 1'b0;
      #(AXI_HALF);
    end
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_clock
    initial begin
      #(LANE_PHASE_START + lane * LANE_PHASE_STEP);
      forever begin
        lane_clk[lane] = 1'b1;
        #(LANE_HALF) lane_clk[lane] = 1'b0;
        #(LANE_HALF);
      end
    end
  end

  // Release each reset after its minimum length
  initial begin
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    #(RELEASE_DELAY) core_rst_n = 1'b1;
    $display("%0t: core_rst_n released after %0d core_clk cycles", $time, CORE_RESET_CYCLES);
  end

  initial begin
    repeat (AXI_RESET_CYCLES) @(posedge axi_clk);
    #(RELEASE_DELAY) axi_rst_n = 1'b1;
    $display("%0t: axi_rst_n released after %0d axi_clk cycles", $time, AXI_RESET_CYCLES);
  end

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_reset
    initial begin
      repeat (LANE_RESET_CYCLES) @(posedge lane_clk[lane]);
      #(RELEASE_DELAY) lane_rst_n[lane] = 1'b1;
      $display("%0t: lane_rst_n%0d released after %0d lane_clk%0d cycles", $time, lane,
               LANE_RESET_CYCLES, lane);
    end
  end

  // Lane words
  // Each lane counts its words from its own reset release: idle words, a marker for alignment, then
  // either a few data rows that are no header or, with +burst, one QPSK burst of random samples.
  function automatic logic [17:0] lane_word(int lane, int word);
    logic [15:0] format;
    format = FORMAT_QPSK;
    if (word % MARKER_SPACING == MARKER_OFFSET) begin
      return {2'b11, 16'h0000};
    end
    if (!send_burst) begin
      if (word >= HEADER_WORD && word < HEADER_WORD + HEADERLESS_ROWS) begin
        return {2'b10, 16'($urandom)};
      end
      return {2'b00, 16'h0000};
    end
    if (word == HEADER_WORD) begin
      case (lane)
        0: return {2'b10, HEADER_SYNC_LOW};
        1: return {2'b10, format};
        2: return {2'b10, ~format};
        default: return {2'b10, HEADER_SYNC_HIGH};
      endcase
    end
    if (word > HEADER_WORD && word <= HEADER_WORD + BURST_ROWS) begin
      return {2'b10, 16'($urandom)};
    end
    return {2'b00, 16'h0000};
  endfunction

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane_stream
    initial begin
      logic [17:0] word_bits;
      lane_data[lane] = '0;
      @(posedge lane_rst_n[lane]);
      for (int word = 0; ; word++) begin
        @(posedge lane_clk[lane]);
        #(LANE_DRIVE_DELAY);
        word_bits = lane_word(lane, word);
        lane_valid[lane] = word_bits[17];
        lane_marker[lane] = word_bits[16];
        lane_data[lane] = word_bits[15:0];
      end
    end
  end

  // Decoder side, ready three cycles in four
  initial begin
    @(posedge core_rst_n);
    forever begin
      @(posedge core_clk);
      if (soft_valid === 1'b1 && soft_ready === 1'b1) begin
        soft_words++;
        if (soft_last === 1'b1) begin
          soft_bursts++;
        end
      end
      #(DRIVE_DELAY) soft_ready = ($urandom % 4) != 0;
    end
  end

  // AXI transfers
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    int wait_cycles;
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    s_axi_awaddr = address;
    s_axi_awvalid = 1'b1;
    s_axi_wdata = data;
    s_axi_wstrb = 4'hF;
    s_axi_wvalid = 1'b1;
    s_axi_bready = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (!(s_axi_awready === 1'b1 && s_axi_wready === 1'b1) && wait_cycles < 64);
    #(DRIVE_DELAY);
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    while (s_axi_bvalid !== 1'b1 && wait_cycles < 64) begin
      @(posedge axi_clk);
      wait_cycles++;
    end
    if (wait_cycles >= 64) begin
      $display("%0t: write of 0x%03h got no response", $time, address);
    end else begin
      @(posedge axi_clk);
      $display("%0t: write 0x%03h = 0x%08h, response %b", $time, address, data, s_axi_bresp);
    end
    #(DRIVE_DELAY);
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read(input logic [11:0] address);
    int wait_cycles;
    @(posedge axi_clk);
    #(DRIVE_DELAY);
    s_axi_araddr = address;
    s_axi_arvalid = 1'b1;
    s_axi_rready = 1'b1;
    wait_cycles = 0;
    do begin
      @(posedge axi_clk);
      wait_cycles++;
    end while (s_axi_arready !== 1'b1 && wait_cycles < 64);
    #(DRIVE_DELAY);
    s_axi_arvalid = 1'b0;
    while (s_axi_rvalid !== 1'b1 && wait_cycles < 64) begin
      @(posedge axi_clk);
      wait_cycles++;
    end
    if (wait_cycles >= 64) begin
      $display("%0t: read of 0x%03h got no response", $time, address);
    end else begin
      @(posedge axi_clk);
      $display("%0t: read 0x%03h = 0x%08h, response %b", $time, address, s_axi_rdata, s_axi_rresp);
    end
    #(DRIVE_DELAY);
    s_axi_rready = 1'b0;
  endtask

  // Access the registers while the core is still in reset, then enable capture
  initial begin
    @(posedge axi_rst_n);
    repeat (2) @(posedge axi_clk);
    axi_read(ADDRESS_RESET_STATUS);
    axi_read(ADDRESS_STATUS);
    axi_read(ADDRESS_ID);
    axi_write(ADDRESS_CONTROL, 32'h0000_0001);
    axi_read(ADDRESS_CONTROL);
    axi_write(ADDRESS_UW_LO, UW_LO_RESET);
    axi_read(ADDRESS_UNUSED);
    axi_read(ADDRESS_RESET_STATUS);
    axi_read(ADDRESS_STATUS);
    traffic_done = 1'b1;
  end

  // Name of each checked signal
  function automatic string signal_name(int index);
    case (index)
      0: return "soft_valid";
      1: return "soft_first";
      2: return "soft_last";
      3: return "soft_count";
      4: return "soft_tag";
      5: return "s_axi_awready";
      6: return "s_axi_wready";
      7: return "s_axi_bvalid";
      8: return "s_axi_bresp";
      9: return "s_axi_arready";
      10: return "s_axi_rvalid";
      11: return "s_axi_rresp";
      12: return "scan_out";
      13: return "soft_llr while soft_valid";
      default: return "s_axi_rdata while s_axi_rvalid";
    endcase
  endfunction

  // Check one signal group and count its unknowns
  task automatic check_signal(int index, logic [31:0] value, bit applies);
    if (!applies) begin
      return;
    end
    checks[index]++;
    if ((^value) === 1'bx) begin
      if (unknowns[index] < 5) begin
        $display("%0t: %0s is unknown (%b)", $time, signal_name(index), value);
      end
      unknowns[index]++;
    end
  endtask

  task automatic check_outputs();
    bit core_out;
    bit all_out;
    core_out = core_rst_n === 1'b1;
    all_out = core_out && lane_rst_n === '1;
    check_signal(0, 32'(soft_valid), core_out);
    check_signal(1, 32'(soft_first), core_out);
    check_signal(2, 32'(soft_last), core_out);
    check_signal(3, 32'(soft_count), core_out);
    check_signal(4, 32'(soft_tag), core_out);
    check_signal(5, 32'(s_axi_awready), 1'b1);
    check_signal(6, 32'(s_axi_wready), 1'b1);
    check_signal(7, 32'(s_axi_bvalid), 1'b1);
    check_signal(8, 32'(s_axi_bresp), 1'b1);
    check_signal(9, 32'(s_axi_arready), 1'b1);
    check_signal(10, 32'(s_axi_rvalid), 1'b1);
    check_signal(11, 32'(s_axi_rresp), 1'b1);
    check_signal(12, 32'(scan_out), all_out);
    check_signal(13, 32'(soft_llr), core_out && soft_valid === 1'b1);
    check_signal(14, s_axi_rdata, s_axi_rvalid === 1'b1);
  endtask

  // Check at every core_clk edge
  // The AXI outputs are checked from the release of axi_rst_n, the soft-bit outputs from the
  // release of core_rst_n and scan_out once every reset is released.
  initial begin
    int failed;
    int words;
    if (!$value$plusargs("cycles=%d", check_cycles)) begin
      check_cycles = 1000;
    end
    for (int index = 0; index < SIGNALS; index++) begin
      checks[index] = 0;
      unknowns[index] = 0;
    end

    wait (axi_rst_n === 1'b1);
    while (core_rst_n !== 1'b1 || lane_rst_n !== '1) begin
      @(posedge core_clk);
      check_outputs();
      @(negedge core_clk);
      check_outputs();
    end
    $display("%0t: every reset released, checking %0d more core_clk cycles", $time, check_cycles);
    for (int cycle = 0; cycle < check_cycles; cycle++) begin
      @(posedge core_clk);
      check_outputs();
      @(negedge core_clk);
      check_outputs();
      if ((cycle + 1) % 500 == 0) begin
        $display("%0t: cycle %0d of %0d, %0d soft words taken", $time, cycle + 1, check_cycles, soft_words);
        $fflush();
      end
    end

    // Read back what the lane traffic did
    wait (traffic_done);
    axi_read(ADDRESS_BURSTS_ACCEPTED);
    axi_read(ADDRESS_HEADER_ERRORS);
    axi_read(ADDRESS_ALIGN_ERRORS);
    axi_read(ADDRESS_SOFT_WORDS);
    $display("soft-bit port: %0d words, %0d bursts ended with soft_last", soft_words, soft_bursts);

    // Report each signal
    failed = 0;
    for (int index = 0; index < SIGNALS; index++) begin
      if (checks[index] == 0 && index < CONTROL_SIGNALS) begin
        $display("%-32s NEVER CHECKED", signal_name(index));
        failed++;
      end else if (checks[index] == 0) begin
        $display("%-32s not checked, no word offered", signal_name(index));
      end else if (unknowns[index] == 0) begin
        $display("%-32s known at %0d of %0d edges", signal_name(index), checks[index], checks[index]);
      end else begin
        $display("%-32s UNKNOWN at %0d of %0d edges", signal_name(index), unknowns[index], checks[index]);
        failed++;
      end
    end

    if (failed == 0) begin
      $display("RESET X PASS: no control output unknown over %0d core_clk cycles after reset", check_cycles);
      $finish;
    end else begin
      $display("RESET X FAIL: %0d signal groups unknown", failed);
      $fatal(1);
    end
  end

endmodule
