// ============================================================================
// scan_shift_tb.sv
// Shift patterns through every scan chain
// ============================================================================

`timescale 1ns/1ps

module scan_shift_tb;

  localparam int  CHAINS       = `CHAINS;
  localparam real SHIFT_PERIOD = 50.0;

  // ==========================================================================
  // Pins held for shift
  // ==========================================================================

  logic              clk_core   = 1'b0;
  logic              clk_reg    = 1'b0;
  logic              rst_core_n = 1'b1;
  logic              rst_reg_n  = 1'b1;
  logic              scan_en    = 1'b0;
  logic              test_mode  = 1'b1;
  logic [CHAINS-1:0] scan_in    = '0;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks at the shift period, rising together
  initial begin
    forever begin
      #(SHIFT_PERIOD / 2) clk_core = 1'b1;
                          clk_reg  = 1'b1;
      #(SHIFT_PERIOD / 2) clk_core = 1'b0;
                          clk_reg  = 1'b0;
    end
  end

`ifdef TOP_LEVEL

  pixel_periphery dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .col0_valid       (1'b0),
    .col0_data        (24'h0),
    .col1_valid       (1'b0),
    .col1_data        (24'h0),
    .col2_valid       (1'b0),
    .col2_data        (24'h0),
    .col3_valid       (1'b0),
    .col3_data        (24'h0),
    .col4_valid       (1'b0),
    .col4_data        (24'h0),
    .col5_valid       (1'b0),
    .col5_data        (24'h0),
    .col6_valid       (1'b0),
    .col6_data        (24'h0),
    .col7_valid       (1'b0),
    .col7_data        (24'h0),
    .col_window_start (),
    .axi_awvalid      (1'b0),
    .axi_awready      (),
    .axi_awaddr       (12'h0),
    .axi_wvalid       (1'b0),
    .axi_wready       (),
    .axi_wdata        (32'h0),
    .axi_wstrb        (4'h0),
    .axi_bvalid       (),
    .axi_bready       (1'b1),
    .axi_bresp        (),
    .axi_arvalid      (1'b0),
    .axi_arready      (),
    .axi_araddr       (12'h0),
    .axi_rvalid       (),
    .axi_rready       (1'b1),
    .axi_rdata        (),
    .axi_rresp        (),
    .hit_valid        (),
    .hit_data         (),
    .hit_ready        (1'b1)
  );

  // Partition resets during shift (DR-8)
  wire [7:0] partition_reset_n = {
    dut.u_group7.rst_core_n, dut.u_group6.rst_core_n,
    dut.u_group5.rst_core_n, dut.u_group4.rst_core_n,
    dut.u_group3.rst_core_n, dut.u_group2.rst_core_n,
    dut.u_group1.rst_core_n, dut.u_group0.rst_core_n
  };

`else

  column_group dut (
    .clk_core    (clk_core),
    .rst_core_n  (rst_core_n),
    .scan_en     (scan_en),
    .test_mode   (test_mode),
    .scan_in     (scan_in),
    .scan_out    (scan_out),
    .col_valid   (1'b0),
    .col_data    (24'h0),
    .time_window (7'h0),
    .time_turn   (2'h0),
    .hit0_valid  (),
    .hit0_pixel  (),
    .hit0_time   (),
    .hit0_tot    (),
    .hit0_turn   (),
    .hit0_window (),
    .hit1_valid  (),
    .hit1_pixel  (),
    .hit1_time   (),
    .hit1_tot    (),
    .hit1_turn   (),
    .hit1_window (),
    .cfg_valid   (1'b0),
    .cfg_write   (1'b0),
    .cfg_addr    (8'h0),
    .cfg_wdata   (8'h0),
    .cfg_rdata   (),
    .cfg_busy    ()
  );

  wire [7:0] partition_reset_n = '1;

`endif

  // ==========================================================================
  // scan_en protocol
  // ==========================================================================

  // The tester changes scan_en only at a falling edge of the shift clock, so
  // it settles over half a shift period, two func periods, before the next
  // rising edge. The top's flow constraints time scan_en over those two
  // periods (a multicycle path from the port), so the bench asserts the
  // protocol at every change. +scan_en_delay=NS moves each change later than
  // the falling edge, which must fail the assertion once it leaves less than
  // half a shift period.
  real scan_en_delay = 0.0;
  real last_change   = -1.0;
  int  scan_en_changes = 0;
  int  scan_en_late    = 0;

  initial begin
    if (!$value$plusargs("scan_en_delay=%f", scan_en_delay)) begin
      scan_en_delay = 0.0;
    end
  end

  task automatic set_scan_en(logic value);
    @(negedge clk_core);
    #(scan_en_delay);
    scan_en = value;
  endtask

  always @(scan_en) begin
    if ($realtime > 0.0) begin
      last_change = $realtime;
      scan_en_changes++;
    end
  end

  always @(posedge clk_core) begin
    if (last_change >= 0.0 && $realtime - last_change < SHIFT_PERIOD / 2) begin
      if (scan_en_late == 0) begin
        $display("FAIL  scan_en  changed %.3f ns before the rising edge at %.3f ns, less than half a shift period",
                 $realtime - last_change, $realtime);
      end
      scan_en_late++;
    end
    last_change = -1.0;
  end

  // ==========================================================================
  // Chain lengths
  // ==========================================================================

  // One line a chain: length, then 1 where the path inverts
  int  length   [CHAINS];
  bit  inverted [CHAINS];
  int  longest;
  int  segment;
  int  cycles;

  initial begin
    string path;
    int    file;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("FAIL  setup  no +chains file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("FAIL  setup  cannot open %s", path);
      $finish;
    end
    for (int chain = 0; chain < CHAINS; chain++) begin
      int flip;
      if ($fscanf(file, "%d %d\n", length[chain], flip) != 2) begin
        $display("FAIL  setup  %s has no line for chain %0d", path, chain);
        $finish;
      end
      inverted[chain] = flip[0];
    end
    $fclose(file);
  end

  // ==========================================================================
  // Patterns
  // ==========================================================================

  // Alternating, then pairs, then a single one, each over the longest chain,
  // then zeros to flush the single one out of every chain
  function automatic bit pattern(int cycle);
    if (cycle < segment) begin
      return cycle[0];
    end else if (cycle < 2 * segment) begin
      return cycle[1];
    end else if (cycle < 3 * segment) begin
      return cycle == 2 * segment + segment / 2;
    end
    return 1'b0;
  endfunction

  int     mismatches  [CHAINS];
  int     first_cycle [CHAINS];
  logic   first_value [CHAINS];
  int     reset_drops [8];

  initial begin
    #1;
    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      longest = (length[chain] > longest) ? length[chain] : longest;
      mismatches[chain] = 0;
    end
    for (int g = 0; g < 8; g++) begin
      reset_drops[g] = 0;
    end
    segment = longest + 4;
    cycles  = 4 * segment;

    // Shift begins at the first falling edge, as the tester raises scan_en
    set_scan_en(1'b1);

    // Bit k enters on rising edge k and must leave a chain of length L
    // between edges k + L - 1 and k + L, where it is sampled. The first
    // pattern bit is applied at the falling edge where scan_en rises.
    for (int cycle = 0; cycle < cycles; cycle++) begin
      if (cycle > 0) begin
        @(negedge clk_core);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (length[chain] > 0 && cycle >= length[chain]) begin
          logic expected;
          expected = pattern(cycle - length[chain]) ^ inverted[chain];
          if (scan_out[chain] !== expected) begin
            if (mismatches[chain] == 0) begin
              first_cycle[chain] = cycle;
              first_value[chain] = scan_out[chain];
            end
            mismatches[chain]++;
          end
        end
        scan_in[chain] = pattern(cycle);
      end
      for (int g = 0; g < 8; g++) begin
        if (partition_reset_n[g] !== 1'b1) begin
          reset_drops[g]++;
        end
      end
    end

    // Shift ends as the tester lowers scan_en at a falling edge
    set_scan_en(1'b0);
    @(posedge clk_core);
    #1;

    // ========================================================================
    // Results
    // ========================================================================

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("FAIL  chain %0d  no length to check against", chain);
      end else if (mismatches[chain] != 0) begin
        $display("FAIL  chain %0d  %0d flops  %0d of %0d bits wrong, first at shift %0d (got %b, expected %b)",
                 chain, length[chain], mismatches[chain], cycles - length[chain], first_cycle[chain],
                 first_value[chain], pattern(first_cycle[chain] - length[chain]) ^ inverted[chain]);
      end else begin
        $display("PASS  chain %0d  %0d flops  %0d bits", chain, length[chain], cycles - length[chain]);
      end
    end
    if (scan_en_changes != 2) begin
      $display("FAIL  scan_en  %0d changes, expected a rise and a fall", scan_en_changes);
    end else if (scan_en_late == 0) begin
      $display("PASS  scan_en  both changes half a shift period or more before the next rising edge");
    end
`ifdef TOP_LEVEL
    for (int g = 0; g < 8; g++) begin
      if (reset_drops[g] != 0) begin
        $display("FAIL  DR-8 u_group%0d  rst_core_n not high in %0d of %0d shifts", g, reset_drops[g], cycles);
      end else begin
        $display("PASS  DR-8 u_group%0d  rst_core_n high in every shift", g);
      end
    end
`endif
    $display("SCAN_SHIFT_TB DONE");
    $finish;
  end

endmodule
