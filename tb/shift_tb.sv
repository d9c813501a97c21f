// Scan shift testbench

`timescale 1ns / 1ps

module shift_tb;

  localparam int CHAINS = 12;
  localparam int LEAD = 16;
  localparam real HALF_PERIOD = 25.0;
  localparam int PROGRESS_CYCLES = 256;

  // Test clock on all six clock pins
  logic test_clock = 1'b0;
  logic scan_en = 1'b1;
  logic test_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  // Chain list from the database
  int length [CHAINS];
  reg [8*16-1:0] clock_name [CHAINS];
  int longest;

  // Results of each chain
  int checked [CHAINS];
  int mismatches [CHAINS];
  int first_mismatch [CHAINS];
  logic first_expected [CHAINS];
  logic first_seen [CHAINS];
  int marker_cycle [CHAINS];

  barwon_bdm dut (
    .core_clk      (test_clock),
    .axi_clk       (test_clock),
    .lane_clk0     (test_clock),
    .lane_clk1     (test_clock),
    .lane_clk2     (test_clock),
    .lane_clk3     (test_clock),
    .core_rst_n    (1'b1),
    .axi_rst_n     (1'b1),
    .lane_rst_n0   (1'b1),
    .lane_rst_n1   (1'b1),
    .lane_rst_n2   (1'b1),
    .lane_rst_n3   (1'b1),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out),
    .lane_data0    (16'h0),
    .lane_data1    (16'h0),
    .lane_data2    (16'h0),
    .lane_data3    (16'h0),
    .lane_valid0   (1'b0),
    .lane_valid1   (1'b0),
    .lane_valid2   (1'b0),
    .lane_valid3   (1'b0),
    .lane_marker0  (1'b0),
    .lane_marker1  (1'b0),
    .lane_marker2  (1'b0),
    .lane_marker3  (1'b0),
    .soft_valid    (),
    .soft_ready    (1'b0),
    .soft_llr      (),
    .soft_count    (),
    .soft_first    (),
    .soft_last     (),
    .soft_tag      (),
    .s_axi_awaddr  (12'h0),
    .s_axi_awvalid (1'b0),
    .s_axi_awready (),
    .s_axi_wdata   (32'h0),
    .s_axi_wstrb   (4'h0),
    .s_axi_wvalid  (1'b0),
    .s_axi_wready  (),
    .s_axi_bresp   (),
    .s_axi_bvalid  (),
    .s_axi_bready  (1'b0),
    .s_axi_araddr  (12'h0),
    .s_axi_arvalid (1'b0),
    .s_axi_arready (),
    .s_axi_rdata   (),
    .s_axi_rresp   (),
    .s_axi_rvalid  (),
    .s_axi_rready  (1'b0)
  );

  // Bit shifted into a chain in a cycle
  // Each chain leads with a single 1 at its own position among zeros, so a swapped or shortened chain shows where its marker went, and then carries 0011 repeated.
  function automatic logic pattern_bit(int chain, int index);
    if (index < LEAD) begin
      return index == chain;
    end
    return ((index - LEAD) % 4) >= 2;
  endfunction

  // Read the chain list
  task automatic read_chains();
    string path;
    int file;
    int chain;
    int items;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SHIFT FAIL: no +chains=FILE given");
      $fatal(1);
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SHIFT FAIL: cannot open %0s", path);
      $fatal(1);
    end
    longest = 0;
    for (int line = 0; line < CHAINS; line++) begin
      items = $fscanf(file, "%d %s %d\n", chain, clock_name[line], length[line]);
      if (items != 3 || chain != line || length[line] < 1) begin
        $display("SHIFT FAIL: line %0d of %0s does not read as chain %0d, clock, length", line + 1, path, line);
        $fatal(1);
      end
      if (length[line] > longest) begin
        longest = length[line];
      end
    end
    $fclose(file);
  endtask

  initial begin
    int total;
    int index;
    logic expected;
    int failed_chains;

    read_chains();

    // Shift long enough to replace every chain's contents twice
    total = 2 * longest + LEAD;
    $display("shifting %0d cycles through %0d chains, longest %0d flops", total, CHAINS, longest);
    for (int chain = 0; chain < CHAINS; chain++) begin
      checked[chain] = 0;
      mismatches[chain] = 0;
      first_mismatch[chain] = -1;
      marker_cycle[chain] = -1;
    end

    // Let the clock-gate latches open with the clock low
    #(HALF_PERIOD);

    for (int cycle = 0; cycle < total; cycle++) begin

      // Present the next bit, then clock it in
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern_bit(chain, cycle);
      end
      #(HALF_PERIOD) test_clock = 1'b1;
      #(HALF_PERIOD) test_clock = 1'b0;

      // Compare each output with its input delayed by the chain length
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (scan_out[chain] === 1'b1 && marker_cycle[chain] < 0) begin
          marker_cycle[chain] = cycle;
        end
        index = cycle - length[chain] + 1;
        if (index >= 0) begin
          expected = pattern_bit(chain, index);
          checked[chain]++;
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_mismatch[chain] = cycle;
              first_expected[chain] = expected;
              first_seen[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
      end

      if ((cycle + 1) % PROGRESS_CYCLES == 0) begin
        $display("cycle %0d of %0d", cycle + 1, total);
        $fflush();
      end
    end

    // Report each chain
    failed_chains = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (mismatches[chain] == 0 && checked[chain] > 0) begin
        $display("chain %2d %0s length %4d: PASS, %0d bits checked", chain, clock_name[chain], length[chain], checked[chain]);
      end else begin
        failed_chains++;
        $display("chain %2d %0s length %4d: FAIL, %0d of %0d bits wrong, first at cycle %0d (expected %b, saw %b)",
                 chain, clock_name[chain], length[chain], mismatches[chain], checked[chain],
                 first_mismatch[chain], first_expected[chain], first_seen[chain]);
        if (marker_cycle[chain] < 0) begin
          $display("chain %2d: its leading 1 never came out", chain);
        end else begin
          $display("chain %2d: its leading 1 came out after %0d shifts, so the chain behaves as %0d flops long",
                   chain, marker_cycle[chain] + 1, marker_cycle[chain] - chain + 1);
        end
      end
    end

    if (failed_chains == 0) begin
      $display("SHIFT PASS: %0d chains", CHAINS);
      $finish;
    end else begin
      $display("SHIFT FAIL: %0d of %0d chains", failed_chains, CHAINS);
      $fatal(1);
    end
  end

endmodule
