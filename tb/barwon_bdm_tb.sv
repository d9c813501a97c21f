// Barwon-BDM top-level testbench

`timescale 1ns / 1ps

module barwon_bdm_tb;

  // Stream and case sizes
  localparam int LANES = 4;
  localparam int MARKER_SPACING = 64;
  localparam int STREAM_SIZE = 32768;
  localparam int ROW_SIZE = 16384;
  localparam int WORD_SIZE = 32768;
  localparam int BURST_SIZE = 512;
  localparam int ENTRY_SIZE = 4096;
  localparam int FEED_AHEAD = 96;

  // Clocks
  localparam real LANE_PERIOD_FAST = 39.996;
  localparam real LANE_PERIOD_SLOW = 40.004;
  localparam real LANE_DRIVE_MIN = 4.0;
  localparam real LANE_DRIVE_MAX = 18.0;
  localparam real LANE_RESET_OFFSET = 25.0;
  localparam real CORE_MHZ = 83.33;

  // Minimum reset lengths
  localparam int CORE_RESET_CYCLES = 32;
  localparam int AXI_RESET_CYCLES = 8;
  localparam int LANE_RESET_CYCLES = 8;

  // Register map
  localparam logic [11:0] ADDRESS_ID = 12'h000;
  localparam logic [11:0] ADDRESS_CONTROL = 12'h004;
  localparam logic [11:0] ADDRESS_STATUS = 12'h008;
  localparam logic [11:0] ADDRESS_RESET_STATUS = 12'h00C;
  localparam logic [11:0] ADDRESS_COUNTER_CLEAR = 12'h010;
  localparam logic [11:0] ADDRESS_CONFIG = 12'h014;
  localparam logic [11:0] ADDRESS_UW_LO = 12'h020;
  localparam logic [11:0] ADDRESS_UW_HI = 12'h024;
  localparam logic [11:0] ADDRESS_PILOT = 12'h028;
  localparam logic [11:0] ADDRESS_APSK_RADIUS = 12'h030;
  localparam logic [11:0] ADDRESS_COUNTERS = 12'h100;

  localparam logic [31:0] ID_VALUE = 32'h4244_4D01;
  localparam logic [31:0] UW_LO_RESET = 32'h1E3C_5A78;
  localparam logic [31:0] UW_HI_RESET = 32'h9D2B_C4E6;
  localparam logic [31:0] PILOT_RESET = 32'h6A95_F00F;
  localparam logic [31:0] APSK_RADIUS_RESET = 32'h0052_001D;
  localparam logic [31:0] APSK_RADIUS_FIELDS = 32'h03FF_03FF;

  localparam logic [1:0] RESPONSE_OKAY = 2'b00;
  localparam logic [1:0] RESPONSE_SLVERR = 2'b10;
  localparam logic [1:0] RESPONSE_DECERR = 2'b11;

  // Counters
  localparam int BURSTS_ACCEPTED = 0;
  localparam int BURSTS_DROPPED = 1;
  localparam int BURSTS_ABORTED = 2;
  localparam int BURSTS_SENT = 3;
  localparam int HEADER_ERRORS = 4;
  localparam int ALIGN_ERRORS = 5;
  localparam int OVERFLOWS_LANE0 = 6;
  localparam int SOFT_WORDS = 10;
  localparam int ENGINE0_BUSY = 11;
  localparam int COUNTERS = 14;

  // Header words
  localparam logic [15:0] HEADER_SYNC_LOW = 16'h1ACF;
  localparam logic [15:0] HEADER_SYNC_HIGH = 16'hFC1D;

  // Entry states of the soft-bit checker
  localparam int ENTRY_PENDING = 0;
  localparam int ENTRY_OPEN = 1;
  localparam int ENTRY_COMPLETE = 2;
  localparam int ENTRY_CUT = 3;
  localparam int ENTRY_ABORTED = 4;
  localparam int ENTRY_DROPPED = 5;

  // Feed items
  localparam int FEED_BURST = 0;
  localparam int FEED_IDLE = 1;
  localparam int FEED_PARTIAL = 2;
  localparam int FEED_ROW = 3;
  localparam int FEED_ALIGN = 4;

  // Ready modes of the soft-bit port
  localparam int READY_HIGH = 0;
  localparam int READY_RANDOM = 1;
  localparam int READY_MANUAL = 2;

  // Design ports
  logic core_clk;
  logic axi_clk;
  logic core_rst_n;
  logic axi_rst_n;
  logic scan_en;
  logic test_mode;
  logic [11:0] scan_in;
  logic [11:0] scan_out;

  logic lane_clk [LANES];
  logic lane_rst_n [LANES];
  logic [15:0] lane_data [LANES];
  logic lane_valid [LANES];
  logic lane_marker [LANES];

  logic soft_valid;
  logic soft_ready;
  logic [23:0] soft_llr;
  logic [1:0] soft_count;
  logic soft_first;
  logic soft_last;
  logic [3:0] soft_tag;

  logic [11:0] s_axi_awaddr;
  logic s_axi_awvalid;
  logic s_axi_awready;
  logic [31:0] s_axi_wdata;
  logic [3:0] s_axi_wstrb;
  logic s_axi_wvalid;
  logic s_axi_wready;
  logic [1:0] s_axi_bresp;
  logic s_axi_bvalid;
  logic s_axi_bready;
  logic [11:0] s_axi_araddr;
  logic s_axi_arvalid;
  logic s_axi_arready;
  logic [31:0] s_axi_rdata;
  logic [1:0] s_axi_rresp;
  logic s_axi_rvalid;
  logic s_axi_rready;

  barwon_bdm dut (
    .core_clk(core_clk),
    .axi_clk(axi_clk),
    .core_rst_n(core_rst_n),
    .axi_rst_n(axi_rst_n),
    .scan_en(scan_en),
    .test_mode(test_mode),
    .scan_in(scan_in),
    .scan_out(scan_out),
    .lane_clk0(lane_clk[0]),
    .lane_rst_n0(lane_rst_n[0]),
    .lane_data0(lane_data[0]),
    .lane_valid0(lane_valid[0]),
    .lane_marker0(lane_marker[0]),
    .lane_clk1(lane_clk[1]),
    .lane_rst_n1(lane_rst_n[1]),
    .lane_data1(lane_data[1]),
    .lane_valid1(lane_valid[1]),
    .lane_marker1(lane_marker[1]),
    .lane_clk2(lane_clk[2]),
    .lane_rst_n2(lane_rst_n[2]),
    .lane_data2(lane_data[2]),
    .lane_valid2(lane_valid[2]),
    .lane_marker2(lane_marker[2]),
    .lane_clk3(lane_clk[3]),
    .lane_rst_n3(lane_rst_n[3]),
    .lane_data3(lane_data[3]),
    .lane_valid3(lane_valid[3]),
    .lane_marker3(lane_marker[3]),
    .soft_valid(soft_valid),
    .soft_ready(soft_ready),
    .soft_llr(soft_llr),
    .soft_count(soft_count),
    .soft_first(soft_first),
    .soft_last(soft_last),
    .soft_tag(soft_tag),
    .s_axi_awaddr(s_axi_awaddr),
    .s_axi_awvalid(s_axi_awvalid),
    .s_axi_awready(s_axi_awready),
    .s_axi_wdata(s_axi_wdata),
    .s_axi_wstrb(s_axi_wstrb),
    .s_axi_wvalid(s_axi_wvalid),
    .s_axi_wready(s_axi_wready),
    .s_axi_bresp(s_axi_bresp),
    .s_axi_bvalid(s_axi_bvalid),
    .s_axi_bready(s_axi_bready),
    .s_axi_araddr(s_axi_araddr),
    .s_axi_arvalid(s_axi_arvalid),
    .s_axi_arready(s_axi_arready),
    .s_axi_rdata(s_axi_rdata),
    .s_axi_rresp(s_axi_rresp),
    .s_axi_rvalid(s_axi_rvalid),
    .s_axi_rready(s_axi_rready)
  );

  // Run settings
  string test_name;
  int unsigned seed;
  real core_period;
  real drive_offset;
  int engines;

  // Report a failure and stop; the calling process waits for the end of the time step
  event never;
  bit failed;

  task automatic fail(input string message);
    if (!failed) begin
      failed = 1'b1;
      $display("[%0.3f us] ERROR: %s", $realtime / 1000.0, message);
      $display("BENCH FAIL");
      $finish;
    end
    @(never);
  endtask

  task automatic note(input string message);
    $display("[%0.3f us] %s: %s", $realtime / 1000.0, test_name, message);
  endtask

  // Draw pseudo-random numbers from the run's own generator
  int unsigned random_state;

  function automatic int unsigned random_next();
    random_state = random_state ^ (random_state << 13);
    random_state = random_state ^ (random_state >> 17);
    random_state = random_state ^ (random_state << 5);
    return random_state;
  endfunction

  function automatic int random_below(input int limit);
    return int'(random_next() % 32'(limit));
  endfunction

  // Core and AXI clocks, with aligned rising edges
  event start_clocks;
  real core_edge_time;
  longint core_cycle;
  longint axi_cycle;

  initial begin
    core_clk = 1'b0;
    axi_clk = 1'b0;
    core_edge_time = -1.0;
    @(start_clocks);
    forever begin
      #(core_period / 2.0);
      core_edge_time = $realtime;
      core_clk = 1'b1;
      axi_clk = ~axi_clk;
      #(core_period / 2.0);
      core_clk = 1'b0;
    end
  end

  // Lane clocks with a phase each and an optional one-off stretch
  real lane_period [LANES];
  real lane_phase [LANES];
  real lane_stretch [LANES];
  longint lane_edges [LANES];
  int lane_skew [LANES];

  for (genvar lane = 0; lane < LANES; lane++) begin : g_lane
    initial begin
      lane_clk[lane] = 1'b0;
      lane_edges[lane] = 0;
      lane_stretch[lane] = 0.0;
      @(start_clocks);
      #(lane_phase[lane]);
      forever begin
        lane_edges[lane] = lane_edges[lane] + 1;
        lane_clk[lane] = 1'b1;
        #(lane_period[lane] / 2.0);
        lane_clk[lane] = 1'b0;
        #(lane_period[lane] / 2.0 + lane_stretch[lane]);
        lane_stretch[lane] = 0.0;
      end
    end

    // Present the next word 4.0 to 18.0 ns after each edge
    always @(posedge lane_clk[lane]) begin
      logic [17:0] word;
      real delay;
      word = lane_word(lane, lane_edges[lane]);
      delay = LANE_DRIVE_MIN + real'(random_below(1401)) * (LANE_DRIVE_MAX - LANE_DRIVE_MIN) / 1400.0;
      #(delay);
      lane_data[lane] = word[15:0];
      lane_valid[lane] = word[16];
      lane_marker[lane] = word[17];
    end
  end

  // Stream of rows, shared by the four lanes, in a ring
  logic [71:0] stream_ring [STREAM_SIZE];
  longint stream_rows;

  function automatic logic [17:0] marker_word(input longint row, input int lane);
    logic [15:0] data;
    data = 16'(row * 40503 + lane * 977);
    return {2'b11, data};
  endfunction

  // Idle words carry data that must be ignored
  function automatic logic [17:0] idle_word(input longint position, input int lane);
    logic [15:0] data;
    data = 16'(position * 25173 + lane * 13849);
    return {2'b00, data};
  endfunction

  function automatic logic [17:0] lane_word(input int lane, input longint position);
    longint row;
    logic [71:0] value;
    row = position - longint'(lane_skew[lane]);
    if (row < 0) return idle_word(position, lane);
    if (row >= stream_rows) begin
      if (row % MARKER_SPACING == 0) return marker_word(row, lane);
      return idle_word(position, lane);
    end
    value = stream_ring[int'(row % STREAM_SIZE)];
    if (value[18 * lane + 16] == 1'b0) return idle_word(position, lane);
    return value[18 * lane +: 18];
  endfunction

  // Row that the most advanced lane presents next
  function automatic longint stream_front();
    longint front;
    longint row;
    front = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      row = lane_edges[lane] + 1 - longint'(lane_skew[lane]);
      if (row > front) front = row;
    end
    return front;
  endfunction

  function automatic logic [71:0] data_row(input logic [15:0] word0, input logic [15:0] word1,
                                            input logic [15:0] word2, input logic [15:0] word3);
    return {2'b01, word3, 2'b01, word2, 2'b01, word1, 2'b01, word0};
  endfunction

  function automatic logic [71:0] marker_row(input longint row);
    return {marker_word(row, 3), marker_word(row, 2), marker_word(row, 1), marker_word(row, 0)};
  endfunction

  // Append one row, with a marker row first where one falls due
  function automatic void put_row(input logic [71:0] value);
    if (stream_rows % MARKER_SPACING == 0) begin
      stream_ring[int'(stream_rows % STREAM_SIZE)] = marker_row(stream_rows);
      stream_rows = stream_rows + 1;
    end
    stream_ring[int'(stream_rows % STREAM_SIZE)] = value;
    stream_rows = stream_rows + 1;
  endfunction

  // Bring the end of the stream ahead of every lane
  function automatic void stream_catch_up(input int margin);
    longint target;
    target = stream_front() + longint'(margin);
    while (stream_rows < target) put_row(72'h0);
  endfunction

  // Drop the rows not yet presented beyond a margin
  function automatic void stream_cut(input int margin);
    longint target;
    target = stream_front() + longint'(margin);
    if (stream_rows > target) stream_rows = target;
    stream_catch_up(margin);
  endfunction

  // Case data: rows as the lanes carry them and the expected soft-bit words
  logic [63:0] row_memory [ROW_SIZE];
  logic [31:0] expect_word [WORD_SIZE];
  logic [63:0] case_index [BURST_SIZE + 3];
  int burst_modulation [BURST_SIZE];
  int burst_symbols [BURST_SIZE];
  int burst_row_base [BURST_SIZE];
  int burst_row_count [BURST_SIZE];
  int burst_word_base [BURST_SIZE];
  int burst_word_count [BURST_SIZE];
  string burst_case [BURST_SIZE];
  string burst_fault [BURST_SIZE];
  logic [63:0] case_patterns [string];
  logic [63:0] case_radius_pilot [string];
  int bursts_loaded;
  int rows_loaded;
  int words_loaded;

  function automatic int burst_samples(input int burst);
    return 2 * burst_symbols[burst];
  endfunction

  function automatic int burst_rows(input int burst);
    return burst_row_count[burst];
  endfunction

  function automatic logic [15:0] format_word(input int modulation, input int symbols);
    return 16'((modulation << 14) | symbols);
  endfunction

  function automatic logic [71:0] header_row(input logic [15:0] format);
    return data_row(HEADER_SYNC_LOW, format, ~format, HEADER_SYNC_HIGH);
  endfunction

  // Append a burst's header and its first data rows (all of them for -1)
  function automatic void put_burst(input int burst, input int rows);
    logic [63:0] value;
    for (int row = 0; row < burst_row_count[burst]; row++) begin
      if (rows >= 0 && row > rows) break;
      value = row_memory[burst_row_base[burst] + row];
      put_row(data_row(value[15:0], value[31:16], value[47:32], value[63:48]));
    end
  endfunction

  function automatic bit file_exists(input string path);
    int file;
    file = $fopen(path, "r");
    if (file == 0) return 1'b0;
    $fclose(file);
    return 1'b1;
  endfunction

  // Read a case into the case memories and give the index of its first burst
  task automatic load_case(input string name, output int first);
    string path;
    int count;
    int rows;
    int words;
    logic [63:0] entry;
    logic [63:0] header;
    path = {"tests/cases/", name};
    if (!file_exists({path, ".index.hex"}) || !file_exists({path, ".rows.hex"}) || !file_exists({path, ".llr.hex"}))
      fail($sformatf("cannot read the files of case %s", name));
    for (int k = 0; k < BURST_SIZE + 3; k++) case_index[k] = 64'h0;
    $readmemh({path, ".index.hex"}, case_index);
    count = int'(case_index[2][15:0]);
    if (count == 0 || bursts_loaded + count > BURST_SIZE)
      fail($sformatf("case %s lists %0d bursts", name, count));
    entry = case_index[3 + count - 1];
    rows = int'(entry[63:48]) + int'(entry[47:32]);
    words = int'(entry[31:16]) + int'(entry[15:0]);
    if (rows_loaded + rows > ROW_SIZE || words_loaded + words > WORD_SIZE)
      fail($sformatf("case %s does not fit the bench's memories", name));
    $readmemh({path, ".rows.hex"}, row_memory, rows_loaded, rows_loaded + rows - 1);
    $readmemh({path, ".llr.hex"}, expect_word, words_loaded, words_loaded + words - 1);
    case_patterns[name] = case_index[0];
    case_radius_pilot[name] = case_index[1];
    first = bursts_loaded;
    for (int burst = 0; burst < count; burst++) begin
      entry = case_index[3 + burst];
      burst_row_base[bursts_loaded] = rows_loaded + int'(entry[63:48]);
      burst_row_count[bursts_loaded] = int'(entry[47:32]);
      burst_word_base[bursts_loaded] = words_loaded + int'(entry[31:16]);
      burst_word_count[bursts_loaded] = int'(entry[15:0]);
      burst_case[bursts_loaded] = name;

      // Take the length and modulation from the header row
      header = row_memory[burst_row_base[bursts_loaded]];
      if (header[15:0] !== HEADER_SYNC_LOW || header[63:48] !== HEADER_SYNC_HIGH || header[47:32] !== ~header[31:16])
        fail($sformatf("case %s burst %0d does not start with a header row", name, burst));
      burst_modulation[bursts_loaded] = int'(header[31:30]);
      burst_symbols[bursts_loaded] = int'(header[26:16]);

      // Hold the case to the specification's row and word counts, once the burst is used
      burst_fault[bursts_loaded] = "";
      if (burst_row_count[bursts_loaded] != 1 + (burst_samples(bursts_loaded) + 3) / 4
          || burst_word_count[bursts_loaded] != data_symbol_count(burst_symbols[bursts_loaded]))
        burst_fault[bursts_loaded] = $sformatf("case %s burst %0d has %0d rows and %0d soft words for %0d symbols, where the specification gives %0d and %0d",
                                               name, burst, burst_row_count[bursts_loaded], burst_word_count[bursts_loaded],
                                               burst_symbols[bursts_loaded], 1 + (burst_samples(bursts_loaded) + 3) / 4,
                                               data_symbol_count(burst_symbols[bursts_loaded]));
      bursts_loaded++;
    end
    rows_loaded += rows;
    words_loaded += words;
    $display("bench: case %s, %0d bursts, %0d rows, %0d soft words", name, count, rows, words);
  endtask

  // Data symbols of a burst of N symbols
  function automatic int data_symbol_count(input int symbols);
    return symbols - 32 - 16 * ((symbols - 24) / 128);
  endfunction

  // Symbols 0 to 31 and the 16 symbols of each pilot block are known, the others are data
  function automatic bit is_data_symbol(input int symbol, input int symbols);
    int block;
    if (symbol < 32) return 1'b0;
    block = symbol / 128;
    if (block >= 1 && block <= (symbols - 24) / 128 && symbol % 128 >= 8 && symbol % 128 <= 23) return 1'b0;
    return 1'b1;
  endfunction

  function automatic int saturate(input int value, input int width);
    int high;
    high = (1 << (width - 1)) - 1;
    if (value > high) return high;
    if (value < -high - 1) return -high - 1;
    return value;
  endfunction

  // Constellation points of the datapath arithmetic: cosine and sine times 256, label, ring (1 outer)
  localparam int QPSK_POINTS [4][4] = '{'{181, 181, 0, 0}, '{-181, 181, 2, 0}, '{-181, -181, 3, 0},
                                         '{181, -181, 1, 0}};
  localparam int PSK8_POINTS [8][4] = '{'{256, 0, 0, 0}, '{181, 181, 1, 0}, '{0, 256, 3, 0}, '{-181, 181, 2, 0},
                                         '{-256, 0, 6, 0}, '{-181, -181, 7, 0}, '{0, -256, 5, 0},
                                         '{181, -181, 4, 0}};
  localparam int APSK16_POINTS [16][4] = '{'{181, 181, 12, 0}, '{-181, 181, 14, 0}, '{-181, -181, 15, 0},
                                            '{181, -181, 13, 0}, '{247, 66, 4, 1}, '{181, 181, 0, 1},
                                            '{66, 247, 8, 1}, '{-66, 247, 10, 1}, '{-181, 181, 2, 1},
                                            '{-247, 66, 6, 1}, '{-247, -66, 7, 1}, '{-181, -181, 3, 1},
                                            '{-66, -247, 11, 1}, '{66, -247, 9, 1}, '{181, -181, 1, 1},
                                            '{247, -66, 5, 1}};

  // Max-log LLRs of one derotated symbol, packed as soft_llr
  function automatic logic [23:0] demap_llrs(input int in_phase, input int quadrature, input int modulation,
                                             input int radius_inner, input int radius_outer);
    int points;
    int bits;
    int shift;
    int point [4];
    int radius;
    int metric;
    int best [4][2];
    bit seen [4][2];
    int llr;
    logic [23:0] packed_llrs;
    points = modulation == 0 ? 4 : (modulation == 1 ? 8 : 16);
    bits = modulation + 2;
    shift = modulation == 2 ? 7 : 10;
    for (int b = 0; b < 4; b++) begin
      seen[b][0] = 1'b0;
      seen[b][1] = 1'b0;
    end
    for (int k = 0; k < points; k++) begin
      if (modulation == 0) point = QPSK_POINTS[k];
      else if (modulation == 1) point = PSK8_POINTS[k];
      else point = APSK16_POINTS[k];
      metric = in_phase * point[0] + quadrature * point[1];
      if (modulation == 2) begin
        radius = point[3] ? radius_outer : radius_inner;
        metric = ((radius * metric) >>> 7) - radius * radius;
      end
      for (int b = 0; b < bits; b++) begin
        int value;
        value = (point[2] >> (bits - 1 - b)) & 1;
        if (!seen[b][value] || metric > best[b][value]) begin
          best[b][value] = metric;
          seen[b][value] = 1'b1;
        end
      end
    end
    packed_llrs = 24'h0;
    for (int b = 0; b < bits; b++) begin
      llr = saturate((best[b][0] - best[b][1]) >>> shift, 6);
      if (llr < -31) llr = -31;
      packed_llrs[6 * b +: 6] = 6'(llr);
    end
    return packed_llrs;
  endfunction

  // First sample of data symbol k in a built burst: every other one is zero, the rest sweep I and Q
  function automatic void built_sample(input int k, output int in_phase, output int quadrature);
    in_phase = 0;
    quadrature = 0;
    if (k % 2 == 1) begin
      in_phase = int'(signed'(8'(127 + 37 * (k / 2))));
      quadrature = (91 * (k / 2) + 127) % 255 - 127;
    end
  endfunction

  // Derotated value of one component of a built burst's symbol, with every angle 0 (tau 0, mu 0, table entry 0)
  function automatic int built_component(input int sample);
    int interpolated;
    int rotated;
    int symbol;
    interpolated = 6 * sample;
    rotated = saturate((interpolated * 511) >>> 9, 12);
    symbol = saturate((rotated + 2) >>> 2, 8);
    return (symbol * 511) >>> 9;
  endfunction

  // Build a burst whose soft words follow from the datapath arithmetic by hand
  // Its known symbols are zero, every other data symbol is zero, and the second sample of each symbol is the
  // first turned by 90 degrees. The timing sums C and D, the frequency sum R and every pilot sum are then 0, so
  // every angle is 0 and each data symbol gives y = 6x(2n). Samples from 86 up saturate the 8-bit symbol.
  task automatic build_burst(input int modulation, input int symbols, output int burst);
    int rows;
    int words;
    int k;
    int in_phase;
    int quadrature;
    logic [15:0] format;
    logic [15:0] samples [$];
    logic [15:0] lane_words [4];
    rows = 1 + (2 * symbols + 3) / 4;
    words = data_symbol_count(symbols);
    if (bursts_loaded >= BURST_SIZE || rows_loaded + rows > ROW_SIZE || words_loaded + words > WORD_SIZE)
      fail("a built burst does not fit the bench's memories");
    burst = bursts_loaded;
    burst_row_base[burst] = rows_loaded;
    burst_row_count[burst] = rows;
    burst_word_base[burst] = words_loaded;
    burst_word_count[burst] = words;
    burst_case[burst] = "built";
    burst_fault[burst] = "";
    burst_modulation[burst] = modulation;
    burst_symbols[burst] = symbols;

    // Make the samples and the expected words
    k = 0;
    for (int n = 0; n < symbols; n++) begin
      in_phase = 0;
      quadrature = 0;
      if (is_data_symbol(n, symbols)) begin
        built_sample(k, in_phase, quadrature);
        expect_word[words_loaded + k] = {4'h0, k == words - 1, k == 0, 2'(modulation + 1),
                                         demap_llrs(built_component(in_phase), built_component(quadrature),
                                                    modulation, int'(APSK_RADIUS_RESET[9:0]),
                                                    int'(APSK_RADIUS_RESET[25:16]))};
        k++;
      end
      samples.push_back({8'(in_phase), 8'(quadrature)});
      samples.push_back({8'(-quadrature), 8'(in_phase)});
    end

    // Lay them out in rows after the header, with random words in the unused lanes of a half-filled row
    format = format_word(modulation, symbols);
    row_memory[rows_loaded] = {HEADER_SYNC_HIGH, ~format, format, HEADER_SYNC_LOW};
    for (int row = 1; row < rows; row++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_words[lane] = 4 * (row - 1) + lane < samples.size() ? samples[4 * (row - 1) + lane] : 16'(random_next());
      end
      row_memory[rows_loaded + row] = {lane_words[3], lane_words[2], lane_words[1], lane_words[0]};
    end
    rows_loaded += rows;
    words_loaded += words;
    bursts_loaded++;
  endtask

  // Expected bursts in arrival order
  int entry_burst [ENTRY_SIZE];
  int entry_tag [ENTRY_SIZE];
  int entry_state [ENTRY_SIZE];
  int entry_received [ENTRY_SIZE];
  bit entry_may_drop [ENTRY_SIZE];
  int entry_compare [ENTRY_SIZE];
  longint entry_header_row [ENTRY_SIZE];
  longint entry_first_cycle [ENTRY_SIZE];
  longint entry_last_cycle [ENTRY_SIZE];
  int entry_count;
  int entry_oldest;
  int open_entry;
  int next_tag;

  // Port activity since the last core reset
  longint words_moved;
  longint bursts_completed;
  longint bursts_accepted;

  function automatic bit entry_final(input int entry);
    return entry_state[entry] == ENTRY_COMPLETE || entry_state[entry] == ENTRY_CUT
        || entry_state[entry] == ENTRY_ABORTED || entry_state[entry] == ENTRY_DROPPED;
  endfunction

  function automatic int new_entry(input int burst);
    int entry;
    if (burst_fault[burst] != "" && !failed) begin
      failed = 1'b1;
      $display("ERROR: %s", burst_fault[burst]);
      $display("BENCH FAIL");
      $finish;
    end
    entry = entry_count;
    if (entry >= ENTRY_SIZE) return -1;
    entry_burst[entry] = burst;
    entry_tag[entry] = next_tag;
    entry_state[entry] = ENTRY_PENDING;
    entry_received[entry] = 0;
    entry_may_drop[entry] = 1'b0;
    entry_compare[entry] = 0;
    entry_header_row[entry] = -1;
    entry_first_cycle[entry] = -1;
    entry_last_cycle[entry] = -1;
    entry_count++;
    next_tag = (next_tag + 1) % 16;
    bursts_accepted++;
    return entry;
  endfunction

  // Cut every burst in flight, as a core reset does
  function automatic void cut_entries();
    for (int entry = entry_oldest; entry < entry_count; entry++) begin
      if (!entry_final(entry)) entry_state[entry] = ENTRY_CUT;
    end
    entry_oldest = entry_count;
    open_entry = -1;
    next_tag = 0;
    words_moved = 0;
    bursts_completed = 0;
    bursts_accepted = 0;
  endfunction

  function automatic int open_entries();
    int count;
    count = 0;
    for (int entry = entry_oldest; entry < entry_count; entry++) begin
      if (!entry_final(entry) && !entry_may_drop[entry]) count++;
    end
    return count;
  endfunction

  // Words of the bursts that are checked against each other rather than against the case
  logic [27:0] compare_words [2][$];

  // Check one soft-bit word that moved
  task automatic take_word(input logic [3:0] tag, input logic [27:0] value);
    int entry;
    int burst;
    int index;
    logic [31:0] expected;
    entry = -1;
    for (int candidate = entry_oldest; candidate < entry_count; candidate++) begin
      if (entry_tag[candidate] == int'(tag)
          && (entry_state[candidate] == ENTRY_PENDING || entry_state[candidate] == ENTRY_OPEN)) begin
        entry = candidate;
        break;
      end
    end
    if (entry < 0) fail($sformatf("soft word %07h with tag %0d belongs to no burst in flight", value, tag));
    if (open_entry >= 0 && open_entry != entry)
      fail($sformatf("soft word of tag %0d interleaved with the open burst of tag %0d", tag, entry_tag[open_entry]));
    burst = entry_burst[entry];
    index = entry_received[entry];
    if (index >= burst_word_count[burst])
      fail($sformatf("extra soft word %0d for tag %0d (burst of %0d words)", index, tag, burst_word_count[burst]));
    expected = expect_word[burst_word_base[burst] + index];

    // Hold a compared burst's flags and count to the case, and keep its LLRs
    if (entry_compare[entry] != 0) begin
      if (value[27:24] !== expected[27:24])
        fail($sformatf("tag %0d word %0d: got count %0d first %0d last %0d, expected count %0d first %0d last %0d (%s burst %0d)",
                       tag, index, value[25:24], value[26], value[27], expected[25:24], expected[26], expected[27],
                       burst_case[burst], burst));
      compare_words[entry_compare[entry] - 1].push_back(value);
    end else if (value !== expected[27:0])
      fail($sformatf("tag %0d word %0d: got llr %06h count %0d first %0d last %0d, expected llr %06h count %0d first %0d last %0d (%s burst %0d)",
                     tag, index, value[23:0], value[25:24], value[26], value[27],
                     expected[23:0], expected[25:24], expected[26], expected[27],
                     burst_case[burst], burst));
    entry_received[entry] = index + 1;
    words_moved++;
    if (index == 0) begin
      entry_state[entry] = ENTRY_OPEN;
      entry_first_cycle[entry] = core_cycle;
      open_entry = entry;
    end
    if (value[27]) begin
      entry_state[entry] = ENTRY_COMPLETE;
      entry_last_cycle[entry] = core_cycle;
      open_entry = -1;
      bursts_completed++;
      note($sformatf("tag %0d complete: %s burst %0d, %0d symbols, %0d words", tag, burst_case[burst], burst,
                     burst_symbols[burst], index + 1));
      while (entry_oldest < entry_count && entry_final(entry_oldest)) entry_oldest++;
    end
  endtask

  // Soft-bit port: word checks, holding, reset behaviour and edges
  int core_low_edges;
  int core_high_edges;
  bit core_reset_seen;
  bit soft_hold_pending;
  logic [34:0] soft_held;
  int ready_mode;
  int ready_percent;
  real last_move_time;
  bit record_moves;
  real move_times [$];

  function automatic logic [34:0] soft_outputs();
    return {soft_valid, soft_tag, soft_last, soft_first, soft_count, soft_llr};
  endfunction

  always @(posedge core_clk) begin
    logic [34:0] outputs;
    int hold_edges;
    int quiet_edges;
    core_cycle++;
    outputs = soft_outputs();
    if (core_rst_n) begin
      core_high_edges++;
      core_low_edges = 0;
    end else begin
      core_low_edges++;
      core_high_edges = 0;
    end

    // Count the edges sampled before the core enters reset, and the first one sampled after the outputs went low
    // The synchronizer takes two or three edges. In test mode the pin drives the reset, so the outputs go low
    // at the first edge and the next one samples them low.
    hold_edges = test_mode === 1'b1 ? 1 : 2;
    quiet_edges = test_mode === 1'b1 ? 2 : 4;

    // Judge the port only once the core has been in reset
    // From a random start the outputs hold any value until the first edge after the core enters reset, which is
    // the first edge that the quiet check below samples.
    if (!core_rst_n && core_low_edges >= quiet_edges) core_reset_seen = 1'b1;
    if (!core_reset_seen) begin
      soft_hold_pending = 1'b0;
    end else begin
      // Hold an offered word until it moves, except across a core reset
      if (soft_hold_pending) begin
        if (core_rst_n ? (core_high_edges > 3) : (core_low_edges <= hold_edges)) begin
          if (outputs !== soft_held)
            fail($sformatf("soft-bit word %09h changed to %09h before it moved", soft_held, outputs));
        end else if (!core_rst_n && core_low_edges < quiet_edges) begin
          if (outputs !== soft_held && outputs !== 35'h0)
            fail($sformatf("held soft-bit word %09h became %09h when the core entered reset", soft_held, outputs));
        end
      end

      // Keep every soft output low while the core is in reset
      if ((!core_rst_n && core_low_edges >= quiet_edges) || (core_rst_n && core_high_edges <= 3)) begin
        if (outputs !== 35'h0) fail($sformatf("soft outputs %09h while the core is in reset", outputs));
      end

      if (^outputs === 1'bx && (core_rst_n ? (core_high_edges > 3) : (core_low_edges <= hold_edges)))
        fail($sformatf("soft outputs unknown: %09h", outputs));

      if (soft_valid === 1'b1 && soft_ready === 1'b1) begin
        take_word(soft_tag, {soft_last, soft_first, soft_count, soft_llr});
        last_move_time = $realtime;
        if (record_moves) move_times.push_back($realtime);
      end
      soft_hold_pending = soft_valid === 1'b1 && soft_ready !== 1'b1;
      soft_held = outputs;
    end

    // Cut the bursts in flight once the core is in reset
    if (!core_rst_n && core_low_edges == 3) cut_entries();
  end

  // Soft outputs change only at rising edges of core_clk
  always @(soft_valid or soft_llr or soft_count or soft_first or soft_last or soft_tag) begin
    if ($realtime > 0.0 && $realtime != core_edge_time)
      fail($sformatf("soft outputs changed %0.3f ns after a core_clk edge", $realtime - core_edge_time));
  end

  // Drive soft_ready away from the edges
  always @(posedge core_clk) begin
    #(drive_offset);
    if (ready_mode == READY_HIGH) soft_ready = 1'b1;
    else if (ready_mode == READY_RANDOM) soft_ready = random_below(100) < ready_percent;
  end

  // Feed the stream from a queue of items, just ahead of the lanes
  int feed_kind [$];
  int feed_value [$];
  int feed_entry [$];
  logic [71:0] feed_row [$];

  function automatic void feed_step();
    int kind;
    int value;
    int entry;
    logic [71:0] row;
    while (feed_kind.size() > 0 && stream_rows - stream_front() < FEED_AHEAD) begin
      kind = feed_kind.pop_front();
      value = feed_value.pop_front();
      entry = feed_entry.pop_front();
      row = feed_row.pop_front();
      stream_catch_up(8);
      case (kind)
        FEED_BURST: begin
          if (entry >= 0) entry_header_row[entry] = stream_rows + ((stream_rows % MARKER_SPACING == 0) ? 1 : 0);
          else ignored_header_row[-entry - 1] = stream_rows + ((stream_rows % MARKER_SPACING == 0) ? 1 : 0);
          put_burst(value, -1);
        end
        FEED_PARTIAL: begin
          if (entry >= 0) entry_header_row[entry] = stream_rows + ((stream_rows % MARKER_SPACING == 0) ? 1 : 0);
          put_burst(entry_burst[entry], value);
        end
        FEED_IDLE: begin
          for (int k = 0; k < value; k++) put_row(72'h0);
        end
        FEED_ROW: put_row(row);
        FEED_ALIGN: begin
          while (stream_rows % MARKER_SPACING != 0) put_row(72'h0);
        end
        default: ;
      endcase
    end
  endfunction

  always @(posedge lane_clk[0]) feed_step();

  function automatic void feed(input int kind, input int value, input int entry, input logic [71:0] row);
    feed_kind.push_back(kind);
    feed_value.push_back(value);
    feed_entry.push_back(entry);
    feed_row.push_back(row);
  endfunction

  // Queue a burst that capture must accept, and give its entry
  function automatic int feed_burst(input int burst);
    int entry;
    entry = new_entry(burst);
    feed(FEED_BURST, burst, entry, 72'h0);
    return entry;
  endfunction

  // Queue a burst that capture must not accept, and give its record
  longint ignored_header_row [64];
  int ignored_count;

  function automatic int feed_ignored_burst(input int burst);
    int record;
    record = ignored_count % 64;
    ignored_count++;
    ignored_header_row[record] = -1;
    feed(FEED_BURST, burst, -record - 1, 72'h0);
    return record;
  endfunction

  // Queue a burst cut short after some data rows; capture accepts it and must abort it
  function automatic int feed_partial_burst(input int burst, input int rows);
    int entry;
    entry = new_entry(burst);
    entry_state[entry] = ENTRY_ABORTED;
    feed(FEED_PARTIAL, rows, entry, 72'h0);
    return entry;
  endfunction

  function automatic void feed_raw_row(input logic [71:0] row);
    feed(FEED_ROW, 0, -1, row);
  endfunction

  function automatic void feed_align();
    feed(FEED_ALIGN, 0, -1, 72'h0);
  endfunction

  function automatic void feed_idle(input int rows);
    feed(FEED_IDLE, rows, -1, 72'h0);
  endfunction

  function automatic void feed_clear();
    feed_kind.delete();
    feed_value.delete();
    feed_entry.delete();
    feed_row.delete();
  endfunction

  function automatic bit feed_done();
    return feed_kind.size() == 0 && stream_front() > stream_rows;
  endfunction

  // AXI master with random valid and ready delays
  int axi_low_edges;
  int axi_high_edges;
  bit axi_reset_seen;
  int axi_delay_limit;
  bit axi_write_outstanding;
  bit axi_read_outstanding;
  bit axi_bvalid_pending;
  bit axi_rvalid_pending;
  logic [1:0] axi_bresp_held;
  logic [33:0] axi_r_held;

  always @(posedge axi_clk) begin
    bit quiet;
    bit up;
    bit bypass;
    axi_cycle++;
    if (axi_rst_n) begin
      axi_high_edges++;
      axi_low_edges = 0;
    end else begin
      axi_low_edges++;
      axi_high_edges = 0;
    end

    // In test mode the pin drives the AXI reset, so the slave is quiet from the first edge that samples the pin
    // low and takes transfers from the first edge that samples it high
    bypass = test_mode === 1'b1;
    quiet = bypass ? !axi_rst_n : (!axi_rst_n && axi_low_edges >= 4) || (axi_rst_n && axi_high_edges <= 2);
    up = axi_rst_n && axi_high_edges >= (bypass ? 1 : 4);

    // Judge the slave only once the AXI domain has been in reset
    // From a random start the readies and responses hold any value until the domain has entered reset. The
    // first edge at which the quiet check applies in reset is the first at which they are defined.
    if (quiet && !axi_rst_n) axi_reset_seen = 1'b1;
    if (axi_reset_seen) begin
      // Take no transfer and answer nothing in reset
      if (quiet) begin
        if (s_axi_awready !== 1'b0 || s_axi_wready !== 1'b0 || s_axi_arready !== 1'b0
            || s_axi_bvalid !== 1'b0 || s_axi_rvalid !== 1'b0)
          fail($sformatf("AXI slave active in reset: awready %b wready %b arready %b bvalid %b rvalid %b",
                         s_axi_awready, s_axi_wready, s_axi_arready, s_axi_bvalid, s_axi_rvalid));
      end

      if (up || (!bypass && ((axi_rst_n && axi_high_edges == 3) || (!axi_rst_n && axi_low_edges <= 3)))) begin
        // Raise both write readies together, only for a write with address and data
        if (s_axi_awready !== s_axi_wready) fail("s_axi_awready and s_axi_wready differ");
        if (s_axi_awready === 1'b1 && !(s_axi_awvalid && s_axi_wvalid))
          fail("write ready raised without both address and data valid");
        if (s_axi_awready === 1'b1 && axi_write_outstanding)
          fail("write taken before the previous write response was accepted");

        // Hold responses until taken
        if (axi_bvalid_pending && up && (s_axi_bvalid !== 1'b1 || s_axi_bresp !== axi_bresp_held))
          fail("write response dropped or changed before it was accepted");
        if (axi_rvalid_pending && up && (s_axi_rvalid !== 1'b1 || {s_axi_rresp, s_axi_rdata} !== axi_r_held))
          fail("read response dropped or changed before it was accepted");
        if (s_axi_bvalid === 1'b1 && !axi_write_outstanding) fail("write response without a write");
        if (s_axi_rvalid === 1'b1 && !axi_read_outstanding) fail("read response without a read");

        // Take a read whenever no read response is waiting
        if (up && s_axi_arvalid && !axi_read_outstanding && s_axi_arready !== 1'b1)
          fail("read not taken although no read response was waiting");

        if (s_axi_bvalid === 1'b1 && s_axi_bready) axi_write_outstanding = 1'b0;
        if (s_axi_rvalid === 1'b1 && s_axi_rready) axi_read_outstanding = 1'b0;
        if (s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid) begin
          axi_write_outstanding = 1'b1;
        end
        if (s_axi_arready === 1'b1 && s_axi_arvalid) begin
          axi_read_outstanding = 1'b1;
        end
        axi_bvalid_pending = s_axi_bvalid === 1'b1 && !s_axi_bready;
        axi_rvalid_pending = s_axi_rvalid === 1'b1 && !s_axi_rready;
        axi_bresp_held = s_axi_bresp;
        axi_r_held = {s_axi_rresp, s_axi_rdata};
      end
    end

    // Forget transfers that the AXI reset removed
    if (!axi_rst_n && axi_low_edges == (bypass ? 1 : 3)) begin
      axi_write_outstanding = 1'b0;
      axi_read_outstanding = 1'b0;
      axi_bvalid_pending = 1'b0;
      axi_rvalid_pending = 1'b0;
    end
  end

  task automatic axi_drive_point();
    #(drive_offset);
  endtask

  real axi_write_time;
  real axi_read_time;

  // Drop a transfer that an AXI reset cut
  task automatic axi_abandon_write();
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_abandon_read();
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
  endtask

  task automatic axi_write_channel(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                   output logic [1:0] response);
    int address_delay;
    int data_delay;
    int ready_delay;
    int cycle;
    address_delay = axi_delay_limit > 0 ? random_below(axi_delay_limit + 1) : 0;
    data_delay = axi_delay_limit > 0 ? random_below(axi_delay_limit + 1) : 0;
    ready_delay = axi_delay_limit > 0 ? random_below(axi_delay_limit + 1) : 0;
    @(posedge axi_clk);
    axi_drive_point();
    cycle = 0;
    forever begin
      if (cycle >= address_delay) begin
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = address;
      end
      if (cycle >= data_delay) begin
        s_axi_wvalid = 1'b1;
        s_axi_wdata = data;
        s_axi_wstrb = strobe;
      end
      @(posedge axi_clk);
      if (s_axi_awready === 1'b1 && s_axi_awvalid && s_axi_wvalid) break;
      if (!axi_rst_n) begin
        axi_abandon_write();
        response = 2'bxx;
        return;
      end
      cycle++;
      if (cycle > 64) fail($sformatf("write to %03h not taken in 64 cycles", address));
      axi_drive_point();
    end
    axi_write_time = $realtime;
    axi_drive_point();
    s_axi_awvalid = 1'b0;
    s_axi_wvalid = 1'b0;
    s_axi_awaddr = 12'(random_next());
    s_axi_wdata = random_next();
    s_axi_wstrb = 4'(random_next());
    cycle = 0;
    forever begin
      s_axi_bready = cycle >= ready_delay;
      @(posedge axi_clk);
      if (s_axi_bvalid === 1'b1 && s_axi_bready) break;
      if (!axi_rst_n) begin
        axi_abandon_write();
        response = 2'bxx;
        return;
      end
      cycle++;
      if (cycle > 64) fail($sformatf("no write response from %03h in 64 cycles", address));
      axi_drive_point();
    end
    response = s_axi_bresp;
    axi_drive_point();
    s_axi_bready = 1'b0;
  endtask

  task automatic axi_read_channel(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    int address_delay;
    int ready_delay;
    int cycle;
    address_delay = axi_delay_limit > 0 ? random_below(axi_delay_limit + 1) : 0;
    ready_delay = axi_delay_limit > 0 ? random_below(axi_delay_limit + 1) : 0;
    @(posedge axi_clk);
    axi_drive_point();
    cycle = 0;
    forever begin
      if (cycle >= address_delay) begin
        s_axi_arvalid = 1'b1;
        s_axi_araddr = address;
      end
      @(posedge axi_clk);
      if (s_axi_arready === 1'b1 && s_axi_arvalid) break;
      if (!axi_rst_n) begin
        axi_abandon_read();
        data = 32'hx;
        response = 2'bxx;
        return;
      end
      cycle++;
      if (cycle > 64) fail($sformatf("read of %03h not taken in 64 cycles", address));
      axi_drive_point();
    end
    axi_read_time = $realtime;
    axi_drive_point();
    s_axi_arvalid = 1'b0;
    s_axi_araddr = 12'(random_next());
    cycle = 0;
    forever begin
      s_axi_rready = cycle >= ready_delay;
      @(posedge axi_clk);
      if (s_axi_rvalid === 1'b1 && s_axi_rready) break;
      if (!axi_rst_n) begin
        axi_abandon_read();
        data = 32'hx;
        response = 2'bxx;
        return;
      end
      cycle++;
      if (cycle > 64) fail($sformatf("no read response from %03h in 64 cycles", address));
      axi_drive_point();
    end
    data = s_axi_rdata;
    response = s_axi_rresp;
    axi_drive_point();
    s_axi_rready = 1'b0;
  endtask

  function automatic string response_name(input logic [1:0] response);
    case (response)
      RESPONSE_OKAY: return "OKAY";
      2'b01: return "EXOKAY";
      RESPONSE_SLVERR: return "SLVERR";
      RESPONSE_DECERR: return "DECERR";
      default: return "unknown";
    endcase
  endfunction

  function automatic string register_name(input logic [11:0] address);
    case (address)
      ADDRESS_ID: return "ID";
      ADDRESS_CONTROL: return "CONTROL";
      ADDRESS_STATUS: return "STATUS";
      ADDRESS_RESET_STATUS: return "RESET_STATUS";
      ADDRESS_COUNTER_CLEAR: return "COUNTER_CLEAR";
      ADDRESS_CONFIG: return "CONFIG";
      ADDRESS_UW_LO: return "UW_LO";
      ADDRESS_UW_HI: return "UW_HI";
      ADDRESS_PILOT: return "PILOT";
      ADDRESS_APSK_RADIUS: return "APSK_RADIUS";
      default: begin
        if (address >= ADDRESS_COUNTERS && address < ADDRESS_COUNTERS + 12'(4 * COUNTERS) && address[1:0] == 2'b00)
          return $sformatf("counter %0d", (address - ADDRESS_COUNTERS) / 4);
        return $sformatf("address %03h", address);
      end
    endcase
  endfunction

  // One process serves each AXI channel, so that the transfer code exists once
  event read_go;
  event read_finished;
  bit read_busy;
  bit read_check;
  logic [11:0] read_address_request;
  logic [31:0] read_expected;
  logic [31:0] read_mask;
  logic [1:0] read_expected_response;
  logic [31:0] read_data_result;
  logic [1:0] read_response_result;

  initial begin
    forever begin
      @(read_go);
      axi_read_channel(read_address_request, read_data_result, read_response_result);
      if (read_check && read_response_result !== read_expected_response)
        fail($sformatf("read of %s answered %s, expected %s", register_name(read_address_request),
                       response_name(read_response_result), response_name(read_expected_response)));
      if (read_check && (read_data_result & read_mask) !== (read_expected & read_mask))
        fail($sformatf("read of %s gave %08h (%0d), expected %08h (%0d) under mask %08h",
                       register_name(read_address_request), read_data_result, read_data_result, read_expected,
                       read_expected, read_mask));
      -> read_finished;
    end
  end

  event write_go;
  event write_finished;
  bit write_busy;
  bit write_check;
  logic [11:0] write_address_request;
  logic [31:0] write_data_request;
  logic [3:0] write_strobe_request;
  logic [1:0] write_expected_response;
  logic [1:0] write_response_result;

  initial begin
    forever begin
      @(write_go);
      axi_write_channel(write_address_request, write_data_request, write_strobe_request, write_response_result);
      if (write_check && write_response_result !== write_expected_response)
        fail($sformatf("write of %08h with strobes %04b to %s answered %s, expected %s", write_data_request,
                       write_strobe_request, register_name(write_address_request),
                       response_name(write_response_result), response_name(write_expected_response)));
      -> write_finished;
    end
  end

  task automatic axi_read(input logic [11:0] address, output logic [31:0] data, output logic [1:0] response);
    wait (!read_busy);
    read_busy = 1'b1;
    read_check = 1'b0;
    read_address_request = address;
    -> read_go;
    @(read_finished);
    data = read_data_result;
    response = read_response_result;
    read_busy = 1'b0;
  endtask

  // Read and check the response and the bits under a mask
  task automatic check_register(input logic [11:0] address, input logic [31:0] expected, input logic [31:0] mask,
                                input logic [1:0] expected_response);
    wait (!read_busy);
    read_busy = 1'b1;
    read_check = 1'b1;
    read_address_request = address;
    read_expected = expected;
    read_mask = mask;
    read_expected_response = expected_response;
    -> read_go;
    @(read_finished);
    read_busy = 1'b0;
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    wait (!read_busy);
    read_busy = 1'b1;
    read_check = 1'b1;
    read_address_request = address;
    read_mask = 32'h0;
    read_expected_response = RESPONSE_OKAY;
    -> read_go;
    @(read_finished);
    data = read_data_result;
    read_busy = 1'b0;
  endtask

  task automatic axi_write(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output logic [1:0] response);
    wait (!write_busy);
    write_busy = 1'b1;
    write_check = 1'b0;
    write_address_request = address;
    write_data_request = data;
    write_strobe_request = strobe;
    -> write_go;
    @(write_finished);
    response = write_response_result;
    write_busy = 1'b0;
  endtask

  // Write and check the response
  task automatic write_register(input logic [11:0] address, input logic [31:0] data, input logic [3:0] strobe,
                                input logic [1:0] expected_response);
    wait (!write_busy);
    write_busy = 1'b1;
    write_check = 1'b1;
    write_address_request = address;
    write_data_request = data;
    write_strobe_request = strobe;
    write_expected_response = expected_response;
    -> write_go;
    @(write_finished);
    write_busy = 1'b0;
  endtask

  task automatic read_counter(input int counter, output logic [31:0] value);
    read_register(ADDRESS_COUNTERS + 12'(4 * counter), value);
  endtask

  task automatic check_counter(input int counter, input longint expected);
    check_register(ADDRESS_COUNTERS + 12'(4 * counter), 32'(expected), 32'hFFFF_FFFF, RESPONSE_OKAY);
  endtask

  task automatic check_counter_at_most(input int counter, input longint limit);
    logic [31:0] value;
    read_counter(counter, value);
    if (value > 32'(limit))
      fail($sformatf("counter %0d reads %0d, expected at most %0d", counter, value, limit));
  endtask

  // Check the burst counters against what the port delivered since the core reset
  task automatic check_burst_counters(input longint dropped, input longint aborted);
    check_counter(BURSTS_ACCEPTED, bursts_accepted);
    check_counter(BURSTS_DROPPED, dropped);
    check_counter(BURSTS_ABORTED, aborted);
    check_counter(BURSTS_SENT, bursts_completed);
    check_counter(SOFT_WORDS, words_moved);
  endtask

  task automatic check_lane_counters_zero();
    check_counter(ALIGN_ERRORS, 0);
    for (int lane = 0; lane < LANES; lane++) check_counter(OVERFLOWS_LANE0 + lane, 0);
  endtask

  task automatic check_idle_status();
    check_register(ADDRESS_STATUS, 32'h0000_0001, 32'hFFFF_FFFF, RESPONSE_OKAY);
  endtask

  // Wait for every burst that must arrive, within a time limit
  task automatic wait_bursts(input real limit_us);
    real limit;
    limit = $realtime + limit_us * 1000.0;
    while (open_entries() > 0 || !feed_done()) begin
      #(500.0);
      if ($realtime > limit) begin
        for (int entry = entry_oldest; entry < entry_count; entry++) begin
          if (!entry_final(entry))
            $display("  burst %0d (%s, tag %0d, header row %0d): %0d of %0d words", entry_burst[entry],
                     burst_case[entry_burst[entry]], entry_tag[entry], entry_header_row[entry],
                     entry_received[entry], burst_word_count[entry_burst[entry]]);
        end
        fail($sformatf("bursts still missing after %0.1f us", limit_us));
      end
    end
  endtask

  // Wait until the lanes have presented every queued row, and some time more for the core
  task automatic wait_stream(input real settle_us);
    while (!feed_done()) @(posedge lane_clk[0]);
    #(settle_us * 1000.0);
  endtask

  // Wait for the lanes to reach a row
  task automatic wait_row(input longint row);
    while (stream_front() < row) @(posedge lane_clk[0]);
  endtask

  // Wait until the lanes are clear of markers, so that a release cannot tear one
  task automatic wait_marker_clear(input int first, input int last);
    while (!(stream_front() % MARKER_SPACING >= first && stream_front() % MARKER_SPACING <= last))
      @(posedge lane_clk[0]);
  endtask

  task automatic core_edge_middle();
    @(posedge core_clk);
    #(drive_offset);
  endtask

  task automatic wait_core_cycles(input int cycles);
    repeat (cycles) @(posedge core_clk);
  endtask

  // Pulse core_rst_n low for a number of cycles, between edges
  task automatic pulse_core_reset(input int cycles);
    core_edge_middle();
    core_rst_n = 1'b0;
    repeat (cycles) @(posedge core_clk);
    #(drive_offset);
    core_rst_n = 1'b1;
  endtask

  real axi_rise_time;

  task automatic pulse_axi_reset(input int cycles);
    @(posedge axi_clk);
    #(drive_offset);
    axi_rst_n = 1'b0;
    repeat (cycles) @(posedge axi_clk);
    #(drive_offset);
    axi_rst_n = 1'b1;
    axi_rise_time = $realtime;
  endtask

  // Number of the axi_clk edge since the AXI reset pin rose, 1 for the first
  function automatic int axi_edge_after_rise();
    return int'(($realtime - axi_rise_time + drive_offset) / (2.0 * core_period));
  endfunction

  task automatic pulse_lane_reset(input int lane, input int cycles);
    @(posedge lane_clk[lane]);
    #(LANE_RESET_OFFSET);
    lane_rst_n[lane] = 1'b0;
    repeat (cycles) @(posedge lane_clk[lane]);
    #(LANE_RESET_OFFSET);
    lane_rst_n[lane] = 1'b1;
  endtask

  // Wait until the AXI side sees the core out of reset
  task automatic wait_core_ready();
    logic [31:0] value;
    for (int attempt = 0; attempt < 64; attempt++) begin
      read_register(ADDRESS_RESET_STATUS, value);
      if (value == 32'h0) return;
    end
    fail("RESET_STATUS still reads the core in reset");
  endtask

  // Start a new stream segment after a core reset: tags restart and the core aligns on idle rows
  task automatic restart_after_core_reset();
    next_tag = 0;
    feed_idle(2 * MARKER_SPACING);
  endtask

  // Lane clock phases and skews for a run
  task automatic set_lanes(input real period, input real phase0, input real phase1, input real phase2,
                           input real phase3);
    for (int lane = 0; lane < LANES; lane++) lane_period[lane] = period;
    lane_phase[0] = phase0;
    lane_phase[1] = phase1;
    lane_phase[2] = phase2;
    lane_phase[3] = phase3;
  endtask

  // Bring the design out of reset with capture enabled
  task automatic start_up();
    logic [31:0] value;
    core_rst_n = 1'b0;
    axi_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) lane_rst_n[lane] = 1'b0;
    #1;
    -> start_clocks;
    wait_core_cycles(CORE_RESET_CYCLES + 8);

    // Hold each reset for at least its minimum length in edges of its own clock
    if (core_low_edges < CORE_RESET_CYCLES || axi_low_edges < AXI_RESET_CYCLES)
      fail($sformatf("first reset held for %0d core_clk and %0d axi_clk edges", core_low_edges, axi_low_edges));
    #(drive_offset);
    core_rst_n = 1'b1;
    axi_rst_n = 1'b1;
    for (int lane = 0; lane < LANES; lane++) begin
      @(posedge lane_clk[lane]);
      if (lane_edges[lane] < LANE_RESET_CYCLES)
        fail($sformatf("first reset of lane %0d held for %0d edges", lane, lane_edges[lane]));
      #(LANE_RESET_OFFSET);
      lane_rst_n[lane] = 1'b1;
    end
    wait_core_cycles(8);
    wait_core_ready();
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY);
    read_register(ADDRESS_CONFIG, value);
    engines = int'(value);
    if (engines != 2 && engines != 3) fail($sformatf("CONFIG reads %08h, expected 2 or 3 engines", value));
    write_register(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
    note($sformatf("out of reset, %0d engines, capture enabled", engines));
  endtask

  // Load a case that the run needs
  task automatic require_case(input string name, output int first);
    load_case(name, first);
    if (case_patterns[name] != {UW_HI_RESET, UW_LO_RESET} || case_radius_pilot[name] != {APSK_RADIUS_RESET, PILOT_RESET}) begin
      if (name != "patterns") fail($sformatf("case %s needs registers other than their reset values", name));
    end
  endtask

  // Stream every burst of a case back to back and return the number of bursts
  function automatic int feed_case(input int first, input int last);
    for (int burst = first; burst < last; burst++) void'(feed_burst(burst));
    return last - first;
  endfunction

  // Run: sustained workload and capacity figure
  task automatic run_workload();
    int first;
    int last;
    longint samples;
    longint busy_total;
    longint data_symbols;
    logic [31:0] busy [3];
    logic [31:0] status;
    logic [31:0] status_seen;
    longint start_cycle;
    real capacity;
    require_case("workload", first);
    last = bursts_loaded;
    feed_idle(MARKER_SPACING + 8);
    void'(feed_case(first, last));
    start_cycle = core_cycle;
    note($sformatf("%0d bursts back to back at the full lane rate", last - first));

    // Watch the status bits while the bursts stream
    status_seen = 32'h0;
    while (open_entries() > 0 || !feed_done()) begin
      read_register(ADDRESS_STATUS, status);
      status_seen = status_seen | status;
      if (status[31:12] != 0 || status[7] || status[3:2] != 0)
        fail($sformatf("STATUS reads %08h with reserved bits set", status));
      if (status[11:8] != 0) fail($sformatf("STATUS reads %08h with a lane in reset", status));
      if (status[6 -: 3] >> engines != 0) fail($sformatf("STATUS reads %08h: an engine that is not built is busy", status));
      #(2000.0);
      if ($realtime > 3.0e6) fail("workload did not finish");
    end
    wait_bursts(50.0);
    if (status_seen[1] != 1'b1 || status_seen[0] != 1'b1 || status_seen[5:4] != 2'b11)
      fail($sformatf("STATUS never showed aligned, capture and both engines busy: %08h", status_seen));

    // Read the counters
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();
    check_idle_status();
    busy_total = 0;
    for (int engine = 0; engine < 3; engine++) begin
      read_counter(ENGINE0_BUSY + engine, busy[engine]);
      if (engine >= engines && busy[engine] != 0)
        fail($sformatf("ENGINE%0d_BUSY reads %0d for an engine that is not built", engine, busy[engine]));
      if (engine < engines && busy[engine] == 0) fail($sformatf("ENGINE%0d_BUSY reads 0", engine));
      busy_total += longint'(busy[engine]);
    end
    samples = 0;
    data_symbols = 0;
    for (int burst = first; burst < last; burst++) begin
      samples += longint'(burst_samples(burst));
      data_symbols += longint'(burst_word_count[burst]);
    end

    // An engine is busy at least once for every word that its second pass issues
    if (busy_total < data_symbols)
      fail($sformatf("busy cycles %0d below the %0d data symbols sent", busy_total, data_symbols));
    capacity = real'(engines) * real'(samples) * CORE_MHZ / real'(busy_total);
    note($sformatf("%0d samples, busy cycles %0d %0d %0d", samples, busy[0], busy[1], busy[2]));
    $display("FIGURE cycles %0d", core_cycle - start_cycle);
    $display("FIGURE capacity_msps %0.2f", capacity);
  endtask

  // Run: mixed lengths at the full lane rate
  task automatic run_mixed();
    int first_a;
    int first_b;
    int last;
    require_case("mixed_a", first_a);
    require_case("mixed_b", first_b);
    last = bursts_loaded;
    feed_idle(MARKER_SPACING + 8);
    void'(feed_case(first_a, last));
    note($sformatf("mixed_a (%0d bursts) then mixed_b (%0d bursts) back to back", first_b - first_a, last - first_b));
    wait_bursts(1500.0);
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();
    check_idle_status();
  endtask

  // Run: one case at the full lane rate with no drop
  task automatic run_case(input string name, input real limit_us);
    int first;
    int last;
    require_case(name, first);
    last = bursts_loaded;
    feed_idle(MARKER_SPACING + 8);
    void'(feed_case(first, last));
    note($sformatf("case %s, %0d bursts back to back", name, last - first));
    wait_bursts(limit_us);
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();
    check_idle_status();
  endtask

  // Run: back-to-back 512-sample bursts, then 256-sample bursts with idle and broken rows between, then built bursts
  task automatic run_short();
    int first;
    int last;
    int shortest;
    int built;
    int built_symbols [3];
    logic [71:0] row;
    built_symbols = '{400, 301, 513};
    require_case("short", first);
    last = bursts_loaded;
    require_case("lengths", shortest);
    while (shortest < bursts_loaded && burst_symbols[shortest] != 128) shortest++;
    if (shortest == bursts_loaded) fail("case lengths has no burst of 128 symbols");
    feed_idle(MARKER_SPACING + 8);
    void'(feed_case(first, last));
    note($sformatf("case short, %0d bursts back to back", last - first));
    for (int k = 0; k < 8; k++) begin
      feed_idle(3 + k);
      void'(feed_burst(shortest));
    end
    note("8 bursts of 256 samples with 3 to 10 idle rows before each");

    // Put an idle word into every buffer slot of every lane, inside rows that are broken
    // A row with one idle lane ends nothing and counts no header error. Sixteen rows for each lane
    // cover its eight slots even where a marker row falls among them.
    for (int lane = 0; lane < LANES; lane++) begin
      for (int k = 0; k < 16; k++) begin
        row = random_data_row();
        row[18 * lane + 16] = 1'b0;
        feed_raw_row(row);
      end
      void'(feed_burst(shortest));
    end
    note("64 broken rows with one idle lane, in groups of 16 before 4 bursts of 256 samples");

    // Send one built burst of each modulation, whose every angle is 0 and whose symbols saturate at both ends
    for (int modulation = 0; modulation < 3; modulation++) begin
      build_burst(modulation, built_symbols[modulation], built);
      feed_idle(4);
      void'(feed_burst(built));
    end
    note($sformatf("3 built bursts of %0d, %0d and %0d symbols with zero timing, frequency and pilot sums",
                   built_symbols[0], built_symbols[1], built_symbols[2]));
    wait_bursts(1000.0);
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();
    check_idle_status();
  endtask

  // Run: alternating long and short bursts, each tag once with its flags
  task automatic run_alternate();
    int overtaken;
    run_case("alternate", 1500.0);
    for (int entry = 0; entry < entry_count; entry++) begin
      if (entry_state[entry] != ENTRY_COMPLETE) fail($sformatf("burst of tag %0d incomplete", entry_tag[entry]));
      if (entry_received[entry] != burst_word_count[entry_burst[entry]]) fail("word count differs");
    end

  // Check that short bursts overtook long ones only as whole bursts
    for (int entry = 1; entry < entry_count; entry++) begin
      for (int other = 0; other < entry; other++) begin
        if (entry_first_cycle[entry] < entry_last_cycle[other] && entry_last_cycle[entry] > entry_first_cycle[other])
          fail($sformatf("bursts of tags %0d and %0d overlap at the port", entry_tag[other], entry_tag[entry]));
      end
    end

    // Report the bursts that left ahead of an older one
    overtaken = 0;
    for (int entry = 1; entry < entry_count; entry++) begin
      if (entry_first_cycle[entry] < entry_first_cycle[entry - 1]) overtaken++;
    end
    note($sformatf("%0d bursts left ahead of an older burst", overtaken));
  endtask

  // Declare the bursts that sent nothing once the bank has gone idle
  task automatic settle_drops(output int dropped);
    wait_core_cycles(1000);
    check_idle_status();
    dropped = 0;
    for (int entry = entry_oldest; entry < entry_count; entry++) begin
      if (entry_state[entry] == ENTRY_PENDING && entry_may_drop[entry]) begin
        entry_state[entry] = ENTRY_DROPPED;
        dropped++;
      end else if (!entry_final(entry)) begin
        fail($sformatf("burst of tag %0d incomplete", entry_tag[entry]));
      end
    end
    while (entry_oldest < entry_count && entry_final(entry_oldest)) entry_oldest++;
  endtask

  // Run: the page-pool case at the full lane rate, then with the guard gap, then a pool held full
  task automatic run_pool();
    int gap;
    int first;
    int last;
    int entry;
    int dropped;
    int total_dropped;
    int expected_drops [$];
    bit drop;
    require_case("pool", first);
    last = bursts_loaded;

    // Bursts that the burst-flow model drops for this sequence, from the plan's table
    if (engines == 2) expected_drops = '{7, 8};
    else expected_drops = '{8};
    feed_idle(MARKER_SPACING + 8);
    for (int burst = first; burst < last; burst++) begin
      entry = feed_burst(burst);
      drop = 1'b0;
      foreach (expected_drops[k]) if (burst - first == expected_drops[k]) drop = 1'b1;
      entry_may_drop[entry] = drop;
    end
    note($sformatf("case pool, %0d bursts back to back, the burst-flow model drops %0d of them", last - first,
                   expected_drops.size()));
    wait_bursts(1500.0);
    settle_drops(dropped);

    // A burst may be dropped only where the model, which runs every stage at its bound, drops it
    for (entry = 0; entry < entry_count; entry++) begin
      if (entry_state[entry] == ENTRY_DROPPED) note($sformatf("burst %0d (tag %0d) dropped", entry, entry_tag[entry]));
      else if (entry_may_drop[entry]) note($sformatf("burst %0d (tag %0d) arrived whole where the model drops it", entry,
                                                     entry_tag[entry]));
    end
    note($sformatf("%0d of %0d bursts dropped at the full lane rate", dropped, last - first));
    total_dropped = dropped;
    check_burst_counters(total_dropped, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();

    // With the specification's guard time before every burst but the first, none is dropped
    for (int burst = first; burst < last; burst++) begin
      gap = (engines == 2 ? 211 : 144) - burst_samples(burst) / 8;
      if (burst > first && gap > 0) feed_idle(gap);
      void'(feed_burst(burst));
    end
    note($sformatf("case pool again with max(0, %0d - S/8) idle rows before every burst but the first",
                   engines == 2 ? 211 : 144));
    wait_bursts(1500.0);
    settle_drops(dropped);
    check_burst_counters(total_dropped, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();

    // Fill all six pages while soft_ready holds every engine
    fill_pool(first + 2, last, total_dropped);
    check_burst_counters(total_dropped, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();

    // Drop a long burst at its second page
    drop_second_page(first, last, total_dropped);
    check_burst_counters(total_dropped, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();
  endtask

  // Hold every engine, take five pages with short bursts, then send a burst of 2,048 samples: it takes the sixth
  // page at its header and finds none at its 1,025th sample, so it is dropped whole and its first page is freed
  // for the short burst after it
  task automatic drop_second_page(input int first, input int last, inout int total_dropped);
    int long_entry;
    int follower;
    logic [31:0] value;
    if (burst_samples(first) != 2048 || last - first - 2 < engines + 5) fail("case pool does not have the bursts in place");
    ready_mode = READY_MANUAL;
    core_edge_middle();
    soft_ready = 1'b0;
    feed_idle(8);
    for (int engine = 0; engine < engines; engine++) void'(feed_burst(first + 2 + engine));
    wait_stream(20.0);
    read_register(ADDRESS_STATUS, value);
    if (value[6:4] != 3'((1 << engines) - 1))
      fail($sformatf("STATUS reads %08h with soft_ready low, where every engine should hold a burst", value));
    for (int k = 0; k < 5; k++) void'(feed_burst(first + 2 + engines + k));
    long_entry = feed_burst(first);
    entry_state[long_entry] = ENTRY_DROPPED;
    follower = feed_burst(first + 2);
    note($sformatf("%0d engines held, 5 pages taken, then a burst of 2,048 samples (tag %0d) and one of 512 (tag %0d)",
                   engines, entry_tag[long_entry], entry_tag[follower]));
    wait_stream(2.0);
    total_dropped++;
    check_counter(BURSTS_DROPPED, total_dropped);
    check_counter(BURSTS_ABORTED, 0);
    check_counter(BURSTS_SENT, bursts_completed);
    note("the long burst was dropped at its second page while soft_ready is low");

    // Release the port: the held bursts and the follower leave whole, the long burst never
    ready_mode = READY_RANDOM;
    wait_bursts(500.0);
    if (entry_state[follower] != ENTRY_COMPLETE) fail("the burst after the dropped one did not arrive");
    check_idle_status();
  endtask

  // Hold soft_ready low until each engine holds a burst, then send short bursts until the six pages are
  // full and four more; the bursts in the pages must leave whole once soft_ready rises, and the four never
  task automatic fill_pool(input int first, input int last, inout int total_dropped);
    int entry;
    int held;
    logic [31:0] value;
    ready_mode = READY_MANUAL;
    core_edge_middle();
    soft_ready = 1'b0;
    feed_idle(8);
    for (int engine = 0; engine < engines; engine++) void'(feed_burst(first + engine));
    wait_stream(20.0);
    read_register(ADDRESS_STATUS, value);
    if (value[6:4] != 3'((1 << engines) - 1))
      fail($sformatf("STATUS reads %08h with soft_ready low, where every engine should hold a burst", value));

    // Only 512-sample bursts follow, so each takes one page
    held = 0;
    for (int k = 0; k < 10; k++) begin
      entry = feed_burst(first + engines + k % (last - first - engines));
      if (burst_samples(entry_burst[entry]) > 1024) fail("fill_pool needs bursts of one page");
      if (k >= 6) entry_state[entry] = ENTRY_DROPPED;
      else held++;
    end
    wait_stream(2.0);
    total_dropped += 4;
    check_counter(BURSTS_DROPPED, total_dropped);
    check_counter(BURSTS_SENT, bursts_completed);
    note($sformatf("%0d bursts wait in the six pages and 4 were dropped while soft_ready is low", held));

    // Release the port
    ready_mode = READY_RANDOM;
    wait_bursts(500.0);
    check_idle_status();
  endtask

  // Run: odd and limit lengths, header errors and aborts, then the patterns case
  task automatic run_lengths();
    logic [31:0] value;
    int failed_variant;
    int first;
    int last;
    int first_patterns;
    int last_patterns;
    int entry;
    int header_errors;
    int aborted;
    int apsk_burst;
    int differing;
    logic [15:0] format;
    logic [71:0] row;
    require_case("lengths", first);
    last = bursts_loaded;
    require_case("patterns", first_patterns);
    last_patterns = bursts_loaded;

    ready_mode = READY_RANDOM;
    ready_percent = 80;
    feed_idle(MARKER_SPACING + 8);
    void'(feed_case(first, last));
    note($sformatf("case lengths, %0d bursts, lanes at %0.3f ns, random soft_ready", last - first, LANE_PERIOD_SLOW));
    wait_bursts(1500.0);
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);

    // Count one header error for each illegal header, followed by data rows and an idle row
    header_errors = 0;
    aborted = 0;
    failed_variant = -1;
    for (int variant = 0; variant < 7; variant++) begin
      format = format_word(0, 256);
      row = header_row(format);
      case (variant)
        0: row = header_row(format_word(3, 256));
        1: row = header_row(16'(format | 16'h0800));
        2: row = header_row(format_word(1, 127));
        3: row = header_row(format_word(2, 1025));
        4: row[51:36] = ~format ^ 16'h0100;
        5: row[15:0] = HEADER_SYNC_LOW ^ 16'h0001;
        default: row[69:54] = HEADER_SYNC_HIGH ^ 16'h8000;
      endcase
      feed_raw_row(row);
      feed_raw_row(random_data_row());
      feed_raw_row(random_data_row());
      feed_idle(1);
      header_errors++;
      wait_stream(2.0);
      if (failed_variant < 0) begin
        read_counter(HEADER_ERRORS, value);
        if (value != 32'(header_errors)) failed_variant = variant;
      end
    end
    note("seven illegal headers");
    if (failed_variant >= 0) fail($sformatf("illegal header %0d (%s) counted no header error", failed_variant,
                                            header_variant_name(failed_variant)));
    check_counter(HEADER_ERRORS, header_errors);
    check_burst_counters(0, aborted);

    // Hunt through data rows until a legal header, counting one error
    feed_raw_row(random_data_row());
    feed_raw_row(random_data_row());
    feed_raw_row(random_data_row());
    void'(feed_burst(first));
    header_errors++;
    note("data rows where a header is expected, then a legal header");
    wait_bursts(200.0);
    check_counter(HEADER_ERRORS, header_errors);
    check_burst_counters(0, aborted);

    // Abort a burst on an idle row, with the next header in the row after it
    void'(feed_partial_burst(first + 1, 10));
    feed_idle(1);
    aborted++;
    void'(feed_burst(first + 2));
    note("an idle row inside a burst, then a header at once");
    wait_bursts(200.0);
    check_counter(HEADER_ERRORS, header_errors);
    check_burst_counters(0, aborted);

    // Abort a burst on a broken row in its second page, which also ends the hunt for a header
    void'(feed_partial_burst(first + 2, 300));
    row = random_data_row();
    row[71:36] = 36'h0;
    feed_raw_row(row);
    aborted++;
    void'(feed_burst(first + 4));
    note("a broken row in the second page of a burst, then a header at once");
    wait_bursts(200.0);
    check_counter(HEADER_ERRORS, header_errors);
    check_burst_counters(0, aborted);

    // Abort a burst on a broken row in its first page
    void'(feed_partial_burst(first, 20));
    row = random_data_row();
    row[71:36] = 36'h0;
    feed_raw_row(row);
    feed_idle(1);
    aborted++;
    note("a broken row inside a burst");
    wait_stream(20.0);
    check_counter(HEADER_ERRORS, header_errors);
    check_burst_counters(0, aborted);

    // End with a whole burst
    void'(feed_burst(first + 2));
    wait_bursts(500.0);
    check_burst_counters(0, aborted);
    check_counter(HEADER_ERRORS, header_errors);
    check_lane_counters_zero();

    // Write the patterns case's registers while no burst is in flight
    write_register(ADDRESS_UW_LO, case_patterns["patterns"][31:0], 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_UW_HI, case_patterns["patterns"][63:32], 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_PILOT, case_radius_pilot["patterns"][31:0], 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_APSK_RADIUS, case_radius_pilot["patterns"][63:32], 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_UW_LO, case_patterns["patterns"][31:0], 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_UW_HI, case_patterns["patterns"][63:32], 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_PILOT, case_radius_pilot["patterns"][31:0], 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, case_radius_pilot["patterns"][63:32], APSK_RADIUS_FIELDS, RESPONSE_OKAY);
    void'(feed_case(first_patterns, last_patterns));
    note($sformatf("case patterns, %0d bursts after the register writes", last_patterns - first_patterns));
    wait_bursts(1500.0);
    check_burst_counters(0, aborted);
    check_counter(HEADER_ERRORS, header_errors);
    check_lane_counters_zero();
    check_idle_status();

    // Send one 16APSK burst to each engine at ring radii that no case uses: both must give the same words
    // An inner radius of 70 against the outer 82 puts many symbols near the boundary between the rings,
    // where the ring term R2^2 - R1^2 (1,824, with low bits unlike those of both cases) sets unlimited LLRs.
    apsk_burst = first_patterns + 3;
    if (burst_modulation[apsk_burst] != 2) fail("case patterns has no 16APSK burst in place");
    write_register(ADDRESS_APSK_RADIUS, 32'h0052_0046, 4'hF, RESPONSE_OKAY);
    compare_words[0].delete();
    compare_words[1].delete();
    entry = feed_burst(apsk_burst);
    entry_compare[entry] = 1;
    entry = feed_burst(apsk_burst);
    entry_compare[entry] = 2;
    note("one 16APSK burst twice back to back, the second to the other engine, at radii 70 and 82");
    wait_bursts(500.0);
    differing = 0;
    for (int k = 0; k < burst_word_count[apsk_burst]; k++) begin
      if (compare_words[0][k] !== compare_words[1][k])
        fail($sformatf("word %0d of a 16APSK burst sent twice at radii 70 and 82: llr %06h, then %06h", k,
                       compare_words[0][k][23:0], compare_words[1][k][23:0]));
      if (compare_words[0][k] !== expect_word[burst_word_base[apsk_burst] + k][27:0]) differing++;
    end
    if (differing == 0) fail("the radii 70 and 82 changed no soft word of the 16APSK burst");
    note($sformatf("both engines agree, and %0d of %0d words differ from those at the case's radii", differing,
                   burst_word_count[apsk_burst]));
    check_burst_counters(0, aborted);

    // Restore the reset values
    write_register(ADDRESS_UW_LO, UW_LO_RESET, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_UW_HI, UW_HI_RESET, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_PILOT, PILOT_RESET, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_APSK_RADIUS, APSK_RADIUS_RESET, 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, APSK_RADIUS_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
  endtask

  function automatic string header_variant_name(input int variant);
    case (variant)
      0: return "modulation 3";
      1: return "a reserved bit set";
      2: return "127 symbols";
      3: return "1,025 symbols";
      4: return "lane 2 not the inverse of the format word";
      5: return "wrong lane 0 sync word";
      default: return "wrong lane 3 sync word";
    endcase
  endfunction

  // Data row that cannot be taken for a header
  function automatic logic [71:0] random_data_row();
    return data_row(16'(random_next()) | 16'h8000, 16'(random_next()), 16'(random_next()), 16'(random_next()));
  endfunction

  // Set new lane phases and skews while the core and every lane are in reset
  task automatic relocate_lanes(input real phase0, input real phase1, input real phase2, input real phase3,
                                input int skew0, input int skew1, input int skew2, input int skew3);
    real reference;
    real target [LANES];
    real stretch;
    core_edge_middle();
    core_rst_n = 1'b0;
    for (int lane = 0; lane < LANES; lane++) lane_rst_n[lane] = 1'b0;
    wait_core_cycles(CORE_RESET_CYCLES);
    target[0] = phase0;
    target[1] = phase1;
    target[2] = phase2;
    target[3] = phase3;
    reference = core_edge_time + 400.0;
    for (int lane = 0; lane < LANES; lane++) begin
      @(posedge lane_clk[lane]);
      stretch = reference + target[lane] - $realtime;
      while (stretch < 0.0) stretch = stretch + lane_period[lane];
      while (stretch >= lane_period[lane]) stretch = stretch - lane_period[lane];
      lane_stretch[lane] = stretch;
    end
    lane_skew[0] = skew0;
    lane_skew[1] = skew1;
    lane_skew[2] = skew2;
    lane_skew[3] = skew3;
    repeat (12) @(posedge lane_clk[0]);
    for (int lane = 0; lane < LANES; lane++) begin
      @(posedge lane_clk[lane]);
      #(LANE_RESET_OFFSET);
      lane_rst_n[lane] = 1'b1;
    end
    wait_marker_clear(12, 40);
    core_edge_middle();
    core_rst_n = 1'b1;
    stream_cut(8);
    wait_core_cycles(8);
    wait_core_ready();
  endtask

  // Run: four words of lane skew at several phases, then five words
  task automatic run_skew();
    int first;
    int victim;
    int follower;
    int record;
    int markers;
    longint start_row;
    logic [31:0] value;
    real phase [LANES];
    int skew [LANES];
    require_case("short", first);
    ready_mode = READY_RANDOM;
    ready_percent = 85;

    for (int step = 0; step < 5; step++) begin
      // Lane 0 leads and the lane with the largest skew trails by that many words and a phase difference
      case (step)
        0: begin phase = '{10.0, 22.0, 31.0, 17.5}; skew = '{0, 2, 1, 4}; end
        1: begin phase = '{30.0, 4.0, 12.0, 20.0}; skew = '{0, 4, 3, 2}; end
        2: begin phase = '{2.0, 38.0, 9.0, 5.0}; skew = '{0, 1, 4, 4}; end
        3: begin phase = '{25.0, 13.0, 30.0, 19.0}; skew = '{0, 5, 2, 3}; end
        default: begin phase = '{6.0, 20.0, 8.0, 11.0}; skew = '{0, 3, 5, 5}; end
      endcase
      relocate_lanes(phase[0], phase[1], phase[2], phase[3], skew[0], skew[1], skew[2], skew[3]);
      if (step < 3) begin
        note($sformatf("skew %0d %0d %0d %0d words, phases %0.1f %0.1f %0.1f %0.1f ns",
                       skew[0], skew[1], skew[2], skew[3], phase[0], phase[1], phase[2], phase[3]));
        feed_align();
        void'(feed_burst(first + step));
        void'(feed_burst(first + step + 3));
        wait_bursts(300.0);
        check_burst_counters(0, 0);
        check_counter(HEADER_ERRORS, 0);
        check_lane_counters_zero();
      end else begin
        note($sformatf("skew %0d %0d %0d %0d words, phases %0.1f %0.1f %0.1f %0.1f ns: no alignment",
                       skew[0], skew[1], skew[2], skew[3], phase[0], phase[1], phase[2], phase[3]));
        start_row = stream_front();
        feed_align();
        record = feed_ignored_burst(first + step);
        record = feed_ignored_burst(first + step + 3);
        feed_idle(MARKER_SPACING);
        while (!feed_done()) #(1000.0);
        read_register(ADDRESS_STATUS, value);
        if (value[0] !== 1'b0) fail($sformatf("STATUS reads %08h: aligned at five words of skew", value));
        markers = int'((stream_front() - start_row) / MARKER_SPACING) - 1;
        read_counter(ALIGN_ERRORS, value);
        if (value < 32'(markers) || value == 0)
          fail($sformatf("ALIGN_ERRORS reads %0d after %0d marker rows at five words of skew", value, markers));
        note($sformatf("%0d alignment errors over %0d marker rows", value, markers));
        check_counter(BURSTS_ACCEPTED, 0);
        check_counter(HEADER_ERRORS, 0);
        check_counter(SOFT_WORDS, 0);
      end
    end

    // Force an overflow on each lane in turn by pausing the other lane clocks in mid-burst
    for (int overflow_lane = 0; overflow_lane < LANES; overflow_lane++) begin
      case (overflow_lane)
        0: relocate_lanes(7.0, 19.0, 26.0, 33.0, 0, 0, 0, 0);
        1: relocate_lanes(28.0, 3.0, 15.0, 36.0, 0, 0, 0, 0);
        2: relocate_lanes(12.0, 31.0, 5.0, 22.0, 0, 0, 0, 0);
        default: relocate_lanes(34.0, 9.0, 18.0, 1.0, 0, 0, 0, 0);
      endcase
      feed_align();
      victim = feed_burst(first + 6);
      entry_state[victim] = ENTRY_ABORTED;
      feed_align();
      follower = feed_burst(first + 7);
      while (entry_header_row[victim] < 0) @(posedge lane_clk[0]);
      wait_row(entry_header_row[victim] + 20);
      note($sformatf("the lanes other than lane %0d pause for ten words in mid-burst, then lane %0d does",
                     overflow_lane, overflow_lane));
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane != overflow_lane) begin
          @(posedge lane_clk[lane]);
          lane_stretch[lane] = 10.0 * lane_period[lane];
        end
      end
      repeat (14) @(posedge lane_clk[overflow_lane]);
      lane_stretch[overflow_lane] = 10.0 * lane_period[overflow_lane];
      wait_bursts(300.0);

      // Count one or two overflows on the running lane and none on the paused ones
      // The running lane overflows once while its buffer fills. Its view of the read pointer then falls
      // in steps of several words while the core drains the buffer, so it can meet eight words once more.
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane == overflow_lane) begin
          read_counter(OVERFLOWS_LANE0 + lane, value);
          if (value < 1 || value > 2)
            fail($sformatf("OVERFLOWS_LANE%0d reads %0d after one overflow, expected 1 or 2", lane, value));
          note($sformatf("%0d overflows counted on lane %0d", value, lane));
        end else begin
          check_counter(OVERFLOWS_LANE0 + lane, 0);
        end
      end
      check_counter(BURSTS_ABORTED, 1);
      check_counter(BURSTS_ACCEPTED, 2);
      check_counter(BURSTS_DROPPED, 0);
      check_counter(BURSTS_SENT, 1);
      check_counter(HEADER_ERRORS, 0);
      check_counter(SOFT_WORDS, words_moved);
    end
  endtask

  // Run: each lane reset alone in mid-burst, and the first word after a lane reset
  task automatic run_lane_reset();
    int first;
    int victim;
    int follower;
    int last_entry;
    int aborted;
    longint marker;
    longint edge_target;
    real fall_time;
    real read_start;
    logic [31:0] value;
    require_case("short", first);
    ready_mode = READY_RANDOM;
    ready_percent = 85;
    aborted = 0;
    feed_idle(MARKER_SPACING + 8);
    for (int lane = 0; lane < LANES; lane++) begin
      // Reset the lane while capture holds a burst, at a different buffer pointer for each lane
      victim = feed_burst(first + (lane % 3));
      entry_state[victim] = ENTRY_ABORTED;
      follower = feed_burst(first + ((lane + 1) % 3));
      while (entry_header_row[victim] < 0) @(posedge lane_clk[0]);
      wait_row(entry_header_row[victim] + 6);
      while (stream_front() % MARKER_SPACING != 10 + 3 * lane) @(posedge lane_clk[0]);
      note($sformatf("lane %0d reset at row %0d, %0d rows into a burst", lane, stream_front(),
                     stream_front() - entry_header_row[victim]));
      fork
        pulse_lane_reset(lane, LANE_RESET_CYCLES);
        begin
          // Read STATUS while the core must see the lane in reset
          @(negedge lane_rst_n[lane]);
          fall_time = $realtime;
          #(2.0 * lane_period[lane] + 4.0 * core_period);
          axi_delay_limit = 0;
          read_start = $realtime;
          read_register(ADDRESS_STATUS, value);
          axi_delay_limit = 3;
          if ($realtime < fall_time + real'(LANE_RESET_CYCLES + 2) * lane_period[lane]) begin
            if (value[8 + lane] !== 1'b1 || value[0] !== 1'b0)
              fail($sformatf("STATUS reads %08h during the reset of lane %0d", value, lane));
          end else begin
            fail("STATUS read too late to see the lane reset");
          end
        end
      join
      aborted++;
      wait_bursts(400.0);

      // Release the lane so that the marker row before a header is its first word out of reset
      while (stream_front() < entry_header_row[follower] + burst_rows(entry_burst[follower]) + 4) @(posedge lane_clk[0]);
      feed_align();
      last_entry = feed_burst(first + ((lane + 2) % 3));
      while (entry_header_row[last_entry] < 0) @(posedge lane_clk[0]);
      marker = entry_header_row[last_entry] - 1;
      edge_target = marker + longint'(lane_skew[lane]) - 2 - longint'(LANE_RESET_CYCLES);
      if (lane_edges[lane] >= edge_target) fail("marker row too close for the lane reset");
      while (lane_edges[lane] < edge_target) @(posedge lane_clk[lane]);
      #(LANE_RESET_OFFSET);
      lane_rst_n[lane] = 1'b0;
      repeat (LANE_RESET_CYCLES) @(posedge lane_clk[lane]);
      #(LANE_RESET_OFFSET);
      lane_rst_n[lane] = 1'b1;
      note($sformatf("lane %0d released two edges before the marker row %0d that leads a header", lane, marker));
      wait_bursts(400.0);
      check_burst_counters(0, aborted);
      check_counter_at_most(HEADER_ERRORS, aborted);
      check_lane_counters_zero();
    end
    check_idle_status();
  endtask

  // Reads of the background reader: handshake time, response end, address, response, data
  real log_start [$];
  real log_end [$];
  logic [11:0] log_address [$];
  logic [1:0] log_response [$];
  logic [31:0] log_data [$];
  bit reader_stop;

  task automatic background_reader();
    logic [11:0] addresses [4];
    logic [31:0] data;
    logic [1:0] response;
    int k;
    addresses = '{ADDRESS_RESET_STATUS, ADDRESS_STATUS, ADDRESS_COUNTERS + 12'(4 * SOFT_WORDS), ADDRESS_RESET_STATUS};
    k = 0;
    while (!reader_stop) begin
      axi_read(addresses[k % 3], data, response);
      log_start.push_back(axi_read_time);
      log_end.push_back($realtime);
      log_address.push_back(addresses[k % 3]);
      log_response.push_back(response);
      log_data.push_back(data);
      k++;
    end
  endtask

  // Check the reads around a core reset pulse between two pin times
  task automatic check_reset_reads(input real fall, input real rise);
    real entered;
    real left;
    real window_end;
    bit core_register;
    bit in_reset;
    bit out_of_reset;
    int during;
    int early;
    entered = fall + 3.0 * core_period + 3.0 * 2.0 * core_period;
    left = rise + 2.0 * core_period;
    window_end = rise + 3.0 * core_period + 3.0 * 2.0 * core_period;
    during = 0;
    early = 0;
    for (int k = 0; k < log_start.size(); k++) begin
      core_register = log_address[k] != ADDRESS_RESET_STATUS;
      in_reset = log_start[k] >= entered && log_end[k] <= left;
      out_of_reset = log_start[k] >= window_end || log_end[k] <= fall;
      if (core_register) begin
        if (in_reset && (log_response[k] !== RESPONSE_SLVERR || log_data[k] !== 32'h0))
          fail($sformatf("read of %03h at %0.1f ns in the core reset answered %s with %08h", log_address[k],
                         log_start[k], response_name(log_response[k]), log_data[k]));
        if (out_of_reset && log_response[k] !== RESPONSE_OKAY)
          fail($sformatf("read of %03h at %0.1f ns out of the core reset answered %s", log_address[k],
                         log_start[k], response_name(log_response[k])));
        if (in_reset) during++;
        if (log_start[k] >= left && log_start[k] < window_end + 8.0 * core_period && log_response[k] === RESPONSE_OKAY)
          early++;
      end else begin
        if (log_response[k] !== RESPONSE_OKAY)
          fail($sformatf("read of RESET_STATUS at %0.1f ns answered %s", log_start[k], response_name(log_response[k])));
        if (in_reset && log_data[k] !== 32'h1)
          fail($sformatf("RESET_STATUS reads %08h at %0.1f ns in the core reset", log_data[k], log_start[k]));
        if (out_of_reset && log_data[k] !== 32'h0)
          fail($sformatf("RESET_STATUS reads %08h at %0.1f ns out of the core reset", log_data[k], log_start[k]));
      end
      if (k > 0 && core_register && log_start[k] > rise && log_response[k] === RESPONSE_SLVERR) begin
        for (int previous = 0; previous < k; previous++) begin
          if (log_address[previous] != ADDRESS_RESET_STATUS && log_start[previous] > rise
              && log_response[previous] === RESPONSE_OKAY)
            fail("a core register answered SLVERR after it had answered OKAY");
        end
      end
    end
    if (during < 2) fail($sformatf("only %0d core-register reads fell inside the core reset", during));
    if (early < 1) fail("no core-register read answered OKAY in the first cycles after the core reset");
    note($sformatf("%0d reads, %0d core-register reads in the reset answered SLVERR", log_start.size(), during));
  endtask

  // Run: core reset alone at its minimum length in mid-traffic
  task automatic run_core_reset();
    int first;
    int captured;
    real fall;
    real rise;
    logic [1:0] response;
    require_case("short", first);
    ready_mode = READY_RANDOM;
    ready_percent = 60;
    feed_idle(MARKER_SPACING + 8);
    for (int k = 0; k < 6; k++) void'(feed_burst(first + (k % 3)));

    // Wait for a burst at the port and another under capture, away from the markers
    forever begin
      @(posedge lane_clk[0]);
      captured = -1;
      if (words_moved > 40 && open_entry >= 0 && soft_valid === 1'b1 && stream_front() % MARKER_SPACING >= 8
          && stream_front() % MARKER_SPACING <= 12) begin
        for (int entry = entry_oldest; entry < entry_count; entry++) begin
          if (entry_header_row[entry] >= 0 && stream_front() > entry_header_row[entry] + 8
              && stream_front() < entry_header_row[entry] + burst_rows(entry_burst[entry]) - 16) begin
            captured = entry;
          end
        end
        if (captured >= 0) break;
      end
    end
    note($sformatf("core reset with %0d words of tag %0d sent and a burst under capture",
                   entry_received[open_entry], entry_tag[open_entry]));

    // Hold the offered word so that the reset removes it
    ready_mode = READY_MANUAL;
    reader_stop = 1'b0;
    axi_delay_limit = 0;
    fork
      background_reader();
      begin
        core_edge_middle();
        soft_ready = 1'b0;
        core_rst_n = 1'b0;
        fall = $realtime;
        stream_cut(8);
        feed_clear();
        repeat (CORE_RESET_CYCLES) @(posedge core_clk);
        #(drive_offset);
        core_rst_n = 1'b1;
        rise = $realtime;
        ready_mode = READY_RANDOM;
        wait_core_cycles(40);
        reader_stop = 1'b1;
      end
      begin
        // Write core and AXI registers during the reset
        #(8.0 * core_period + 4.0 * 2.0 * core_period);
        axi_write(ADDRESS_COUNTER_CLEAR, 32'h3FFF, 4'hF, response);
        if (!core_rst_n && response !== RESPONSE_SLVERR)
          fail($sformatf("COUNTER_CLEAR write in the core reset answered %s", response_name(response)));
        axi_write(ADDRESS_STATUS, 32'hFFFF_FFFF, 4'hF, response);
        if (!core_rst_n && response !== RESPONSE_SLVERR)
          fail($sformatf("STATUS write in the core reset answered %s", response_name(response)));
        axi_write(ADDRESS_CONTROL, 32'h1, 4'hF, response);
        if (response !== RESPONSE_OKAY)
          fail($sformatf("CONTROL write in the core reset answered %s", response_name(response)));
      end
    join
    axi_delay_limit = 3;
    check_reset_reads(fall, rise);

    // Counters are clear, AXI registers kept
    next_tag = 0;
    feed_idle(2 * MARKER_SPACING);
    feed_align();
    for (int counter = 0; counter < COUNTERS; counter++) check_counter(counter, 0);
    check_register(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
    check_register(ADDRESS_UW_LO, UW_LO_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_RESET_STATUS, 32'h0, 32'hFFFF_FFFF, RESPONSE_OKAY);

    // Traffic resumes with tags from 0
    for (int k = 0; k < 3; k++) void'(feed_burst(first + k));
    wait_bursts(400.0);
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();
    check_idle_status();
  endtask

  // Pulse the AXI reset with a read of ID and a write of UW_LO offered from its fourth edge on, and give the
  // axi_clk edge after the pin rose at which each was taken
  task automatic hold_access_across_axi_reset(output int read_edge, output int write_edge);
    bit read_taken;
    bit write_taken;
    read_edge = -1;
    write_edge = -1;
    fork
      pulse_axi_reset(AXI_RESET_CYCLES);
      begin
        @(negedge axi_rst_n);
        repeat (4) @(posedge axi_clk);
        #(drive_offset);
        s_axi_arvalid = 1'b1;
        s_axi_araddr = ADDRESS_ID;
        s_axi_awvalid = 1'b1;
        s_axi_awaddr = ADDRESS_UW_LO;
        s_axi_wvalid = 1'b1;
        s_axi_wdata = 32'hCAFE_F00D;
        s_axi_wstrb = 4'hF;
        s_axi_rready = 1'b1;
        s_axi_bready = 1'b1;
        while (read_edge < 0 || write_edge < 0) begin
          @(posedge axi_clk);

          // Sample both handshakes at the edge, since the readies are combinational
          read_taken = s_axi_arvalid && s_axi_arready === 1'b1;
          write_taken = s_axi_awvalid && s_axi_awready === 1'b1;
          if (read_taken) read_edge = axi_rst_n ? axi_edge_after_rise() : 0;
          if (write_taken) write_edge = axi_rst_n ? axi_edge_after_rise() : 0;
          if (read_taken || write_taken) begin
            #(drive_offset);
            if (read_taken) s_axi_arvalid = 1'b0;
            if (write_taken) begin
              s_axi_awvalid = 1'b0;
              s_axi_wvalid = 1'b0;
            end
          end
          if (axi_rst_n && axi_edge_after_rise() > 8) fail("held read or write not taken after the AXI reset");
        end
        while (axi_read_outstanding || axi_write_outstanding) begin
          @(posedge axi_clk);
          if (s_axi_rvalid === 1'b1 && (s_axi_rdata !== ID_VALUE || s_axi_rresp !== RESPONSE_OKAY))
            fail($sformatf("first read after the AXI reset gave %08h %s", s_axi_rdata, response_name(s_axi_rresp)));
          if (s_axi_bvalid === 1'b1 && s_axi_bresp !== RESPONSE_OKAY)
            fail($sformatf("first write after the AXI reset answered %s", response_name(s_axi_bresp)));
        end
        #(drive_offset);
        s_axi_rready = 1'b0;
        s_axi_bready = 1'b0;
      end
    join
  endtask

  // Run: AXI reset alone
  task automatic run_axi_reset();
    string late_access;
    int first;
    int keep;
    int ignored;
    int last_entry;
    int read_edge;
    int write_edge;
    require_case("short", first);
    ready_mode = READY_RANDOM;
    ready_percent = 80;

    // Registers return to their reset values
    late_access = "";
    write_register(ADDRESS_UW_LO, 32'h1234_5678, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_UW_HI, 32'h9ABC_DEF0, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_PILOT, 32'h0F0F_5A5A, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_APSK_RADIUS, 32'h0123_0045, 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, 32'h0123_0045, APSK_RADIUS_FIELDS, RESPONSE_OKAY);

    // Hold a read and a write across the reset; both must be taken in the first cycle out of reset
    hold_access_across_axi_reset(read_edge, write_edge);
    note($sformatf("held read taken at edge %0d and write at edge %0d after the AXI reset pin rose", read_edge,
                   write_edge));

    // Report a late first access at the end, so that the rest of the run still runs
    if (read_edge < 3 || read_edge > 4 || write_edge < 3 || write_edge > 4)
      late_access = $sformatf("the first read and write after the AXI reset were taken at axi_clk edges %0d and %0d after the pin rose, where the first cycle out of reset ends at edge 3, or 4 with a third synchronizer edge",
                              read_edge, write_edge);
    check_register(ADDRESS_CONTROL, 32'h0, 32'h1, RESPONSE_OKAY);
    check_register(ADDRESS_UW_LO, 32'hCAFE_F00D, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_UW_HI, UW_HI_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_PILOT, PILOT_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, APSK_RADIUS_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_RESET_STATUS, 32'h0, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY);
    write_register(ADDRESS_UW_LO, UW_LO_RESET, 4'hF, RESPONSE_OKAY);

    // Reset the AXI domain while a burst is under capture: it finishes, the next header is ignored
    write_register(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
    feed_idle(MARKER_SPACING + 8);
    keep = feed_burst(first);
    ignored = feed_ignored_burst(first + 1);
    feed_idle(MARKER_SPACING);
    last_entry = feed_burst(first + 2);
    while (entry_header_row[keep] < 0) @(posedge lane_clk[0]);
    wait_row(entry_header_row[keep] + 20);
    note("AXI reset while a burst is under capture");
    pulse_axi_reset(AXI_RESET_CYCLES);
    repeat (4) @(posedge axi_clk);
    check_register(ADDRESS_CONTROL, 32'h0, 32'h1, RESPONSE_OKAY);
    while (ignored_header_row[ignored] < 0) @(posedge lane_clk[0]);
    wait_row(ignored_header_row[ignored] + burst_rows(first + 1) + 8);
    write_register(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
    if (stream_front() >= entry_header_row[last_entry] - 4) fail("capture enabled too late for the last burst");
    wait_bursts(400.0);
    check_burst_counters(0, 0);

    // The ignored header leaves capture expecting one, so its first data row is one header error
    check_counter(HEADER_ERRORS, 1);
    check_lane_counters_zero();
    check_idle_status();
    if (late_access != "") fail(late_access);
  endtask

  // Pull every reset low together, each at its minimum length and between its own edges
  task automatic pulse_all_resets();
    fork
      pulse_core_reset(CORE_RESET_CYCLES);
      pulse_axi_reset(AXI_RESET_CYCLES);
      pulse_lane_reset(0, LANE_RESET_CYCLES);
      pulse_lane_reset(1, LANE_RESET_CYCLES);
      pulse_lane_reset(2, LANE_RESET_CYCLES);
      pulse_lane_reset(3, LANE_RESET_CYCLES);
    join
  endtask

  task automatic check_after_core_reset();
    wait_core_ready();
    check_counter(BURSTS_ACCEPTED, 0);
    check_counter(BURSTS_SENT, 0);
    check_counter(SOFT_WORDS, 0);
  endtask

  task automatic check_after_axi_reset();
    check_register(ADDRESS_CONTROL, 32'h0, 32'h1, RESPONSE_OKAY);
    check_register(ADDRESS_PILOT, PILOT_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    write_register(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
  endtask

  // Run: every reset alone and together, from a random state and across a clock-domain transfer, then in test mode
  task automatic run_resets_together();
    int first;
    int count;
    int kind;
    real start;
    logic [31:0] data;
    logic [1:0] response;
    bit busy;
    require_case("short", first);
    ready_mode = READY_RANDOM;
    ready_percent = 50 + random_below(50);

    // Reach a random state: bursts in flight, random soft_ready and AXI reads and writes
    feed_idle(MARKER_SPACING + 8);
    count = 2 + random_below(3);
    for (int k = 0; k < count; k++) void'(feed_burst(first + random_below(3)));
    start = $realtime + 2000.0 + real'(random_below(20000));
    while ($realtime < start) begin
      case (random_below(4))
        0: check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY);
        1: read_register(ADDRESS_STATUS, data);
        2: read_counter(random_below(COUNTERS), data);
        default: write_register(ADDRESS_UW_LO, UW_LO_RESET, 4'(1 << random_below(4)), RESPONSE_OKAY);
      endcase
    end
    wait_marker_clear(4, 12);
    note($sformatf("all six resets together after %0d bursts queued, %0d words sent", count, words_moved));
    fork
      pulse_all_resets();
      begin
        stream_cut(8);
        feed_clear();
      end
    join
    check_after_core_reset();
    check_after_axi_reset();
    for (int counter = 0; counter < COUNTERS; counter++) check_counter(counter, 0);
    next_tag = 0;
    feed_align();
    void'(feed_burst(first));
    void'(feed_burst(first + 1));
    wait_bursts(400.0);
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();

    // Sweep each reset alone and all together over the cycles of an AXI-to-core clear
    for (int offset = 0; offset < 6; offset++) begin
      for (kind = 0; kind < 4; kind++) begin
        busy = 1'b1;
        fork
          begin
            axi_delay_limit = 0;
            axi_write(ADDRESS_COUNTER_CLEAR, 32'h3FFF, 4'hF, response);
            axi_delay_limit = 3;
          end
          begin
            real handshake;
            axi_write_time = -1.0;
            while (axi_write_time < 0.0) @(posedge core_clk);
            handshake = axi_write_time;
            while ($realtime < handshake + real'(offset) * core_period - 0.001) @(posedge core_clk);
            #(drive_offset);
            case (kind)
              0: pulse_core_reset(CORE_RESET_CYCLES);
              1: pulse_axi_reset(AXI_RESET_CYCLES);
              2: pulse_lane_reset(offset % LANES, LANE_RESET_CYCLES);
              default: pulse_all_resets();
            endcase
          end
        join
        if (kind == 0 || kind == 3) begin
          cut_entries();
          check_after_core_reset();
        end
        if (kind == 1 || kind == 3) check_after_axi_reset();
        if (kind == 2) begin
          wait_core_cycles(8 * 4);
          read_register(ADDRESS_STATUS, data);
          if (data[11:8] != 4'h0) fail($sformatf("STATUS reads %08h after the lane reset", data));
        end
        check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY);
      end
    end
    note("24 resets swept over the cycles of a clear crossing into the core");

    // Traffic runs after the sweep
    wait_marker_clear(4, 12);
    pulse_core_reset(CORE_RESET_CYCLES);
    stream_cut(8);
    check_after_core_reset();
    next_tag = 0;
    feed_align();
    void'(feed_burst(first + 2));
    void'(feed_burst(first));
    wait_bursts(400.0);
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();
    check_idle_status();

    // Repeat each reset alone in test mode
    test_mode_resets(first);
  endtask

  // Pulse the core, AXI and lane resets in test mode, where each reset pin drives its domain's reset directly
  // Each read below is taken within two axi_clk cycles of the pin's edge, before a two-stage synchronizer
  // could pass it, so its answer shows that the synchronizer is bypassed.
  task automatic test_mode_resets(input int first);
    real fall;
    real rise;
    real limit;
    int read_edge;
    int write_edge;
    logic [31:0] value;

    // Hold a soft-bit word at the port
    wait_marker_clear(4, 12);
    core_edge_middle();
    test_mode = 1'b1;
    ready_mode = READY_MANUAL;
    soft_ready = 1'b0;
    feed_align();
    void'(feed_burst(first));
    limit = $realtime + 100000.0;
    while (soft_valid !== 1'b1) begin
      @(posedge core_clk);
      if ($realtime > limit) fail("no soft-bit word offered in test mode");
    end
    wait_core_cycles(4);
    note("test mode: core reset with a soft-bit word held at the port");

    // Core reset: the word leaves at the first edge, and the AXI side sees the reset at once
    axi_delay_limit = 0;
    core_edge_middle();
    core_rst_n = 1'b0;
    fall = $realtime;
    stream_cut(8);
    feed_clear();
    fork
      begin
        @(posedge core_clk);
        #(drive_offset);
        if (soft_outputs() !== 35'h0)
          fail($sformatf("soft outputs %09h after the first core_clk edge of a core reset in test mode", soft_outputs()));
      end
      begin
        check_register(ADDRESS_RESET_STATUS, 32'h1, 32'hFFFF_FFFF, RESPONSE_OKAY);
        if (axi_read_time > fall + 4.0 * core_period) fail("RESET_STATUS read too late to show the bypass");
        check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFF, RESPONSE_SLVERR);
      end
    join
    while ($realtime < fall + real'(CORE_RESET_CYCLES) * core_period) @(posedge core_clk);
    #(drive_offset);
    core_rst_n = 1'b1;
    rise = $realtime;
    check_register(ADDRESS_STATUS, 32'h0, 32'hFFFF_FFFE, RESPONSE_OKAY);
    if (axi_read_time > rise + 4.0 * core_period) fail("STATUS read too late to show the bypass");
    check_register(ADDRESS_RESET_STATUS, 32'h0, 32'hFFFF_FFFF, RESPONSE_OKAY);
    ready_mode = READY_RANDOM;
    check_after_core_reset();

    // AXI reset: a read and a write held across it are taken at the first edge after the pin rises
    axi_delay_limit = 3;
    write_register(ADDRESS_PILOT, 32'h0F0F_5A5A, 4'hF, RESPONSE_OKAY);
    note("test mode: AXI reset with a read and a write held across it");
    hold_access_across_axi_reset(read_edge, write_edge);
    if (read_edge != 1 || write_edge != 1)
      fail($sformatf("in test mode the held read and write were taken at axi_clk edges %0d and %0d after the AXI reset pin rose, where the first edge is out of reset",
                     read_edge, write_edge));
    check_register(ADDRESS_UW_LO, 32'hCAFE_F00D, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_PILOT, PILOT_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_CONTROL, 32'h0, 32'h1, RESPONSE_OKAY);
    write_register(ADDRESS_UW_LO, UW_LO_RESET, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);

    // Lane reset: STATUS shows the lane in reset and out of it at once
    note("test mode: lane 2 reset");
    axi_delay_limit = 0;
    fork
      pulse_lane_reset(2, LANE_RESET_CYCLES);
      begin
        @(negedge lane_rst_n[2]);
        fall = $realtime;
        read_register(ADDRESS_STATUS, value);
        if (axi_read_time > fall + 4.0 * core_period) fail("STATUS read too late to show the bypass");
        if (value[11:8] !== 4'b0100) fail($sformatf("STATUS reads %08h as the lane 2 reset pin falls in test mode", value));
        @(posedge lane_rst_n[2]);
        rise = $realtime;
        read_register(ADDRESS_STATUS, value);
        if (axi_read_time > rise + 4.0 * core_period) fail("STATUS read too late to show the bypass");
        if (value[11:8] !== 4'b0000) fail($sformatf("STATUS reads %08h as the lane 2 reset pin rises in test mode", value));
      end
    join
    axi_delay_limit = 3;

    // Traffic runs in test mode and after it
    feed_align();
    void'(feed_burst(first + 1));
    void'(feed_burst(first + 2));
    wait_bursts(400.0);
    core_edge_middle();
    test_mode = 1'b0;
    void'(feed_burst(first));
    wait_bursts(200.0);
    note("test mode left");
    check_burst_counters(0, 0);
    check_counter(HEADER_ERRORS, 0);
    check_lane_counters_zero();
    check_idle_status();
  endtask

  // Move exactly one soft-bit word, at the first edge with a word offered after a delay
  task automatic move_one_word(input int delay);
    real previous_move;
    repeat (delay) @(posedge core_clk);
    #(drive_offset);
    previous_move = last_move_time;
    soft_ready = 1'b1;
    for (int cycle = 0; cycle < 64; cycle++) begin
      @(posedge core_clk);
      #(drive_offset);
      if (last_move_time != previous_move) begin
        soft_ready = 1'b0;
        return;
      end
    end
    fail("no soft-bit word offered for the clear test");
  endtask

  // Run: register map, strobes, responses and counter clears
  task automatic run_registers();
    int first;
    int entry;
    int step;
    int offsets [$];
    int values [$];
    int expected;
    real handshake;
    logic [31:0] value;
    logic [11:0] address;
    logic [11:0] read_only [8];
    logic [11:0] unmapped [12];
    logic [11:0] patterns [3];
    require_case("short", first);
    axi_delay_limit = 3;

    // Identity and reset values
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_CONFIG, 32'(engines), 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_RESET_STATUS, 32'h0, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
    check_register(ADDRESS_UW_LO, UW_LO_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_UW_HI, UW_HI_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_PILOT, PILOT_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, APSK_RADIUS_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_COUNTER_CLEAR, 32'h0, 32'hFFFF_FFFF, RESPONSE_OKAY);
    for (int counter = 0; counter < COUNTERS; counter++) check_counter(counter, 0);
    wait_row(2 * MARKER_SPACING + 2);
    check_idle_status();

    // Byte strobes on the pattern registers
    patterns = '{ADDRESS_UW_LO, ADDRESS_UW_HI, ADDRESS_PILOT};
    for (int k = 0; k < 3; k++) begin
      write_register(patterns[k], 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
      write_register(patterns[k], 32'h0000_0000, 4'b0101, RESPONSE_OKAY);
      check_register(patterns[k], 32'hFF00_FF00, 32'hFFFF_FFFF, RESPONSE_OKAY);
      write_register(patterns[k], 32'h1234_5678, 4'b1000, RESPONSE_OKAY);
      check_register(patterns[k], 32'h1200_FF00, 32'hFFFF_FFFF, RESPONSE_OKAY);
      write_register(patterns[k], 32'hA5A5_A5A5, 4'b0000, RESPONSE_OKAY);
      check_register(patterns[k], 32'h1200_FF00, 32'hFFFF_FFFF, RESPONSE_OKAY);
      write_register(patterns[k], 32'h8765_4321, 4'b0110, RESPONSE_OKAY);
      check_register(patterns[k], 32'h1265_4300, 32'hFFFF_FFFF, RESPONSE_OKAY);
    end
    write_register(ADDRESS_APSK_RADIUS, 32'hFFFF_FFFF, 4'b0001, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, 32'h0052_00FF, APSK_RADIUS_FIELDS, RESPONSE_OKAY);
    write_register(ADDRESS_APSK_RADIUS, 32'hFFFF_FFFF, 4'b0100, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, 32'h00FF_00FF, APSK_RADIUS_FIELDS, RESPONSE_OKAY);
    write_register(ADDRESS_APSK_RADIUS, 32'hFFFF_FFFF, 4'b1010, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, 32'h03FF_03FF, APSK_RADIUS_FIELDS, RESPONSE_OKAY);
    write_register(ADDRESS_CONTROL, 32'h0, 4'b1110, RESPONSE_OKAY);
    check_register(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
    write_register(ADDRESS_CONTROL, 32'h0, 4'b0001, RESPONSE_OKAY);
    check_register(ADDRESS_CONTROL, 32'h0, 32'h1, RESPONSE_OKAY);
    write_register(ADDRESS_UW_LO, UW_LO_RESET, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_UW_HI, UW_HI_RESET, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_PILOT, PILOT_RESET, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_APSK_RADIUS, APSK_RADIUS_RESET, 4'hF, RESPONSE_OKAY);
    write_register(ADDRESS_CONTROL, 32'h1, 4'hF, RESPONSE_OKAY);
    note("reset values and byte strobes");

    // A read that meets a write of the same register gives the old or the new value
    for (int k = 0; k < 6; k++) begin
      logic [31:0] old_value;
      logic [31:0] new_value;
      logic [31:0] seen;
      logic [1:0] read_response;
      logic [1:0] write_response;
      old_value = k[0] ? 32'h5A5A_0FF0 : PILOT_RESET;
      new_value = k[0] ? PILOT_RESET : 32'h5A5A_0FF0;
      axi_delay_limit = k % 3;
      fork
        axi_write(ADDRESS_PILOT, new_value, 4'hF, write_response);
        axi_read(ADDRESS_PILOT, seen, read_response);
      join
      if (write_response !== RESPONSE_OKAY || read_response !== RESPONSE_OKAY)
        fail("a read that met a write was not answered OKAY");
      if (seen !== old_value && seen !== new_value)
        fail($sformatf("a read that met a write gave %08h, neither %08h nor %08h", seen, old_value, new_value));
      check_register(ADDRESS_PILOT, new_value, 32'hFFFF_FFFF, RESPONSE_OKAY);
    end
    axi_delay_limit = 3;

    // Read-only registers take writes with OKAY and keep their values
    read_only = '{ADDRESS_ID, ADDRESS_STATUS, ADDRESS_RESET_STATUS, ADDRESS_CONFIG, ADDRESS_COUNTERS,
                  ADDRESS_COUNTERS + 12'h028, ADDRESS_COUNTERS + 12'h02C, ADDRESS_COUNTERS + 12'h034};
    for (int k = 0; k < 8; k++) write_register(read_only[k], 32'hFFFF_FFFF, 4'hF, RESPONSE_OKAY);
    check_register(ADDRESS_ID, ID_VALUE, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_CONFIG, 32'(engines), 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_RESET_STATUS, 32'h0, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_idle_status();
    for (int counter = 0; counter < COUNTERS; counter++) check_counter(counter, 0);

    // Unmapped addresses answer DECERR and read 0
    unmapped = '{12'h018, 12'h01C, 12'h02C, 12'h034, 12'h038, 12'h040, 12'h0FC, 12'h138, 12'h13C, 12'h200,
                 12'h800, 12'hFFC};
    for (int k = 0; k < 12; k++) begin
      check_register(unmapped[k], 32'h0, 32'hFFFF_FFFF, RESPONSE_DECERR);
      write_register(unmapped[k], 32'hFFFF_FFFF, 4'hF, RESPONSE_DECERR);
      check_register(unmapped[k], 32'h0, 32'hFFFF_FFFF, RESPONSE_DECERR);
    end
    check_register(ADDRESS_CONTROL, 32'h1, 32'h1, RESPONSE_OKAY);
    check_register(ADDRESS_UW_LO, UW_LO_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_UW_HI, UW_HI_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_PILOT, PILOT_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    check_register(ADDRESS_APSK_RADIUS, APSK_RADIUS_RESET, 32'hFFFF_FFFF, RESPONSE_OKAY);
    note("read-only writes and unmapped addresses");

    // Hold the words of one burst at the port
    ready_mode = READY_MANUAL;
    soft_ready = 1'b0;
    entry = feed_burst(first);
    while (soft_valid !== 1'b1) #(1000.0);
    wait_core_cycles(200);
    check_counter(BURSTS_ACCEPTED, 1);

    // A clear changes only the bytes that its strobes enable
    write_register(ADDRESS_COUNTER_CLEAR, 32'h0000_0001, 4'b1110, RESPONSE_OKAY);
    check_counter(BURSTS_ACCEPTED, 1);
    write_register(ADDRESS_COUNTER_CLEAR, 32'h0000_0001, 4'b0001, RESPONSE_OKAY);
    check_counter(BURSTS_ACCEPTED, 0);
    move_one_word(0);
    move_one_word(0);
    check_counter(SOFT_WORDS, 2);
    write_register(ADDRESS_COUNTER_CLEAR, 32'hFFFF_FBFF, 4'hF, RESPONSE_OKAY);
    check_counter(SOFT_WORDS, 2);
    write_register(ADDRESS_COUNTER_CLEAR, 32'h0000_0400, 4'b0001, RESPONSE_OKAY);
    check_counter(SOFT_WORDS, 2);
    write_register(ADDRESS_COUNTER_CLEAR, 32'h0000_0400, 4'b0010, RESPONSE_OKAY);
    check_counter(SOFT_WORDS, 0);

    // Sweep one word move across the clear: the count must step once from 0 to 1
    axi_delay_limit = 0;
    for (int delay = 0; delay < 16; delay++) begin
      fork
        axi_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0400, 4'hF, value[1:0]);
        move_one_word(delay);
      join
      offsets.push_back(int'(((last_move_time - axi_write_time) / core_period) + 100.5) - 100);
      read_counter(SOFT_WORDS, value);
      values.push_back(int'(value));
    end
    step = -100;
    for (int k = 0; k < offsets.size(); k++) begin
      for (int other = 0; other < offsets.size(); other++) begin
        if (offsets[other] < offsets[k] && values[other] > values[k])
          fail($sformatf("a move %0d cycles after the clear counted less than one %0d cycles after it",
                         offsets[k], offsets[other]));
      end
      if (values[k] > 1) fail($sformatf("SOFT_WORDS reads %0d after a clear and one move", values[k]));
      if (values[k] == 1 && (step == -100 || offsets[k] < step)) step = offsets[k];
    end
    for (int k = 0; k < offsets.size(); k++) begin
      if (offsets[k] >= step && values[k] != 1)
        fail($sformatf("a move %0d core cycles after the clear was lost", offsets[k]));
    end
    if (step < 1 || step > 9) fail($sformatf("the clear took effect %0d core cycles after the write", step - 1));
    note($sformatf("COUNTER_CLEAR acts %0d core cycles after the write is taken, %0d moves swept", step - 1,
                   offsets.size()));

    // Move words in consecutive cycles across a clear: it acts once, and no increment is lost
    move_times.delete();
    record_moves = 1'b1;
    fork
      axi_write(ADDRESS_COUNTER_CLEAR, 32'h0000_0408, 4'hF, value[1:0]);
      begin
        core_edge_middle();
        soft_ready = 1'b1;
        repeat (24) @(posedge core_clk);
        #(drive_offset);
        soft_ready = 1'b0;
      end
    join
    record_moves = 1'b0;
    handshake = axi_write_time;
    expected = 0;
    for (int k = 0; k < move_times.size(); k++) begin
      if (int'(((move_times[k] - handshake) / core_period) + 100.5) - 100 >= step) expected++;
    end
    check_counter(SOFT_WORDS, expected);
    check_counter(BURSTS_SENT, 0);
    note($sformatf("%0d words moved in consecutive cycles around a clear, %0d counted after it", move_times.size(),
                   expected));
    axi_delay_limit = 3;

    // Finish the burst and clear every counter
    ready_mode = READY_HIGH;
    wait_bursts(200.0);
    check_counter(BURSTS_SENT, 1);
    write_register(ADDRESS_COUNTER_CLEAR, 32'h0000_3FFF, 4'hF, RESPONSE_OKAY);
    for (int counter = 0; counter < COUNTERS; counter++) check_counter(counter, 0);
    check_idle_status();
  endtask

  initial begin
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    if (!$value$plusargs("period_ns=%f", core_period)) core_period = 12.0;
    random_state = 32'h9E37_79B9 ^ (seed * 32'h85EB_CA6B);
    if (random_state == 0) random_state = 1;
    drive_offset = 0.3 * core_period;
    $display("bench: test %s, seed %0d, core_clk %0.3f ns", test_name, seed, core_period);

    // Idle inputs
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 12'h0;
    soft_ready = 1'b0;
    ready_mode = READY_HIGH;
    ready_percent = 70;
    axi_delay_limit = 3;
    s_axi_awaddr = 12'h0;
    s_axi_awvalid = 1'b0;
    s_axi_wdata = 32'h0;
    s_axi_wstrb = 4'h0;
    s_axi_wvalid = 1'b0;
    s_axi_bready = 1'b0;
    s_axi_araddr = 12'h0;
    s_axi_arvalid = 1'b0;
    s_axi_rready = 1'b0;
    for (int lane = 0; lane < LANES; lane++) begin
      lane_data[lane] = 16'h0;
      lane_valid[lane] = 1'b0;
      lane_marker[lane] = 1'b0;
      lane_skew[lane] = 0;
    end
    failed = 1'b0;
    core_cycle = 0;
    axi_cycle = 0;
    core_low_edges = 0;
    core_high_edges = 0;
    core_reset_seen = 1'b0;
    axi_low_edges = 0;
    axi_high_edges = 0;
    axi_reset_seen = 1'b0;
    soft_hold_pending = 1'b0;
    axi_write_outstanding = 1'b0;
    axi_read_outstanding = 1'b0;
    axi_bvalid_pending = 1'b0;
    axi_rvalid_pending = 1'b0;
    read_busy = 1'b0;
    write_busy = 1'b0;
    reader_stop = 1'b0;
    axi_rise_time = -1.0e9;
    axi_write_time = -1.0;
    axi_read_time = -1.0;
    words_moved = 0;
    bursts_completed = 0;
    bursts_accepted = 0;
    stream_rows = 0;
    entry_count = 0;
    entry_oldest = 0;
    open_entry = -1;
    next_tag = 0;
    ignored_count = 0;
    record_moves = 1'b0;
    last_move_time = -1.0;
    bursts_loaded = 0;
    rows_loaded = 0;
    words_loaded = 0;
    set_lanes(LANE_PERIOD_FAST, 3.1, 17.9, 29.3, 11.7);

    // Run the lanes of one run at the slow end of their tolerance
    if (test_name == "lengths") set_lanes(LANE_PERIOD_SLOW, 21.3, 5.2, 33.0, 14.6);
    start_up();

    case (test_name)
      "workload": run_workload();
      "mixed": run_mixed();
      "alternate": run_alternate();
      "short": run_short();
      "pool": run_pool();
      "lengths": run_lengths();
      "skew": run_skew();
      "lane_reset": run_lane_reset();
      "core_reset": run_core_reset();
      "axi_reset": run_axi_reset();
      "resets_together": run_resets_together();
      "registers": run_registers();
      default: fail($sformatf("unknown test %s", test_name));
    endcase

    note("done");
    $display("BENCH PASS");
    $finish;
  end

  // Stop a run that hangs, at about twice its normal length
  initial begin
    real limit_us;
    #2;
    case (test_name)
      "lengths", "pool": limit_us = 1100.0;
      "workload", "mixed": limit_us = 800.0;
      "alternate", "short", "skew", "lane_reset", "resets_together": limit_us = 500.0;
      default: limit_us = 300.0;
    endcase
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: the run exceeded %0.0f us", limit_us));
  end

endmodule
