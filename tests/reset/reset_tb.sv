// ============================================================================
// reset_tb.sv
// Four-state check of control outputs after reset
// ============================================================================

`timescale 1ns/1ps

module reset_tb;

  parameter  int  CHAINS           = 25;
  parameter  bit  WATCH_SCAN_OUT   = 1'b1;
  localparam real CORE_PERIOD      = 12.5;
  localparam int  RESET_REG_CYCLES = 8;
  localparam int  CLEAR_CYCLES     = 256;
  localparam int  SETTLE_CYCLES    = 16;
  localparam int  CHECK_CYCLES     = 96;

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  logic              clk_core    = 1'b0;
  logic              clk_reg     = 1'b0;
  logic              rst_core_n  = 1'b0;
  logic              rst_reg_n   = 1'b0;
  logic              scan_en     = 1'b0;
  logic              test_mode   = 1'b0;
  logic [CHAINS-1:0] scan_in     = '0;
  logic [7:0]        col_valid   = '0;
  logic [23:0]       col_data    = '0;

  logic              axi_awvalid = 1'b0;
  logic [11:0]       axi_awaddr  = '0;
  logic              axi_wvalid  = 1'b0;
  logic [31:0]       axi_wdata   = '0;
  logic [3:0]        axi_wstrb   = '0;
  logic              axi_bready  = 1'b1;
  logic              axi_arvalid = 1'b0;
  logic [11:0]       axi_araddr  = '0;
  logic              axi_rready  = 1'b1;
  logic              hit_ready   = 1'b1;

  wire               axi_awready;
  wire               axi_wready;
  wire               axi_bvalid;
  wire  [1:0]        axi_bresp;
  wire               axi_arready;
  wire               axi_rvalid;
  wire  [31:0]       axi_rdata;
  wire  [1:0]        axi_rresp;
  wire               hit_valid;
  wire  [31:0]       hit_data;
  wire               col_window_start;
  wire  [CHAINS-1:0] scan_out;

  // Both clocks rise together
  initial begin
    forever begin
      #(CORE_PERIOD / 2) clk_core = 1'b1;
      #(CORE_PERIOD / 2) clk_core = 1'b0;
    end
  end

  initial begin
    forever begin
      #(CORE_PERIOD / 2) clk_reg = 1'b1;
      #(CORE_PERIOD)     clk_reg = 1'b0;
      #(CORE_PERIOD / 2);
    end
  end

  pixel_periphery dut (
    .clk_core         (clk_core),
    .clk_reg          (clk_reg),
    .rst_core_n       (rst_core_n),
    .rst_reg_n        (rst_reg_n),
    .scan_en          (scan_en),
    .test_mode        (test_mode),
    .scan_in          (scan_in),
    .scan_out         (scan_out),
    .col0_valid       (col_valid[0]),
    .col0_data        (col_data),
    .col1_valid       (col_valid[1]),
    .col1_data        (col_data),
    .col2_valid       (col_valid[2]),
    .col2_data        (col_data),
    .col3_valid       (col_valid[3]),
    .col3_data        (col_data),
    .col4_valid       (col_valid[4]),
    .col4_data        (col_data),
    .col5_valid       (col_valid[5]),
    .col5_data        (col_data),
    .col6_valid       (col_valid[6]),
    .col6_data        (col_data),
    .col7_valid       (col_valid[7]),
    .col7_data        (col_data),
    .col_window_start (col_window_start),
    .axi_awvalid      (axi_awvalid),
    .axi_awready      (axi_awready),
    .axi_awaddr       (axi_awaddr),
    .axi_wvalid       (axi_wvalid),
    .axi_wready       (axi_wready),
    .axi_wdata        (axi_wdata),
    .axi_wstrb        (axi_wstrb),
    .axi_bvalid       (axi_bvalid),
    .axi_bready       (axi_bready),
    .axi_bresp        (axi_bresp),
    .axi_arvalid      (axi_arvalid),
    .axi_arready      (axi_arready),
    .axi_araddr       (axi_araddr),
    .axi_rvalid       (axi_rvalid),
    .axi_rready       (axi_rready),
    .axi_rdata        (axi_rdata),
    .axi_rresp        (axi_rresp),
    .hit_valid        (hit_valid),
    .hit_data         (hit_data),
    .hit_ready        (hit_ready)
  );

  // ==========================================================================
  // Watched signals
  // ==========================================================================

  localparam int TOP_SIGNALS       = 9;
  localparam int PARTITION_SIGNALS = 3 * 8;
  localparam int SIGNALS           = TOP_SIGNALS + CHAINS + PARTITION_SIGNALS;

  string         name      [SIGNALS];
  logic          value     [SIGNALS];
  logic          qualified [SIGNALS];
  int            unknown   [SIGNALS];
  int            seen      [SIGNALS];
  realtime       first_bad [SIGNALS];
  bit            checking = 1'b0;

  `define PARTITION(g) \
    value[TOP_SIGNALS + CHAINS + 3*g + 0] = dut.u_group``g.hit0_valid; \
    value[TOP_SIGNALS + CHAINS + 3*g + 1] = dut.u_group``g.hit1_valid; \
    value[TOP_SIGNALS + CHAINS + 3*g + 2] = dut.u_group``g.cfg_busy;

  // Response codes count only while their valid is high. A two-bit response
  // is folded with XOR so that one X bit makes the sample unknown.
  task automatic sample();
    value[0] = hit_valid;
    value[1] = col_window_start;
    value[2] = axi_awready;
    value[3] = axi_wready;
    value[4] = axi_arready;
    value[5] = axi_bvalid;
    value[6] = axi_rvalid;
    value[7] = ^axi_bresp;
    value[8] = ^axi_rresp;
    for (int chain = 0; chain < CHAINS; chain++) begin
      value[TOP_SIGNALS + chain] = scan_out[chain];
    end
    `PARTITION(0)
    `PARTITION(1)
    `PARTITION(2)
    `PARTITION(3)
    `PARTITION(4)
    `PARTITION(5)
    `PARTITION(6)
    `PARTITION(7)
    for (int index = 0; index < SIGNALS; index++) begin
      qualified[index] = 1'b1;
    end
    qualified[7] = (axi_bvalid === 1'b1);
    qualified[8] = (axi_rvalid === 1'b1);
    for (int chain = 0; chain < CHAINS; chain++) begin
      qualified[TOP_SIGNALS + chain] = WATCH_SCAN_OUT;
    end
  endtask

  initial begin
    name[0] = "hit_valid";
    name[1] = "col_window_start";
    name[2] = "axi_awready";
    name[3] = "axi_wready";
    name[4] = "axi_arready";
    name[5] = "axi_bvalid";
    name[6] = "axi_rvalid";
    name[7] = "axi_bresp";
    name[8] = "axi_rresp";
    for (int chain = 0; chain < CHAINS; chain++) begin
      name[TOP_SIGNALS + chain] = $sformatf("scan_out[%0d]", chain);
    end
    for (int g = 0; g < 8; g++) begin
      name[TOP_SIGNALS + CHAINS + 3*g + 0] = $sformatf("u_group%0d.hit0_valid", g);
      name[TOP_SIGNALS + CHAINS + 3*g + 1] = $sformatf("u_group%0d.hit1_valid", g);
      name[TOP_SIGNALS + CHAINS + 3*g + 2] = $sformatf("u_group%0d.cfg_busy", g);
    end
    for (int index = 0; index < SIGNALS; index++) begin
      unknown[index] = 0;
      seen[index]    = 0;
    end
  end

  // Sampled mid-cycle, away from both clock edges
  always @(negedge clk_core) begin
    if (checking) begin
      sample();
      for (int index = 0; index < SIGNALS; index++) begin
        if (qualified[index]) begin
          seen[index]++;
          if ($isunknown(value[index])) begin
            if (unknown[index] == 0) begin
              first_bad[index] = $realtime;
            end
            unknown[index]++;
          end
        end
      end
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // One write and one read, so that bresp and rresp are seen with their valid
  task automatic axi_write(input logic [11:0] address, input logic [31:0] data);
    bit address_done = 1'b0;
    bit data_done    = 1'b0;
    @(negedge clk_reg);
    axi_awvalid = 1'b1;
    axi_awaddr  = address;
    axi_wvalid  = 1'b1;
    axi_wdata   = data;
    axi_wstrb   = 4'h1;
    for (int cycle = 0; cycle < 32 && !(address_done && data_done); cycle++) begin
      @(posedge clk_reg);
      address_done |= (axi_awvalid === 1'b1) && (axi_awready === 1'b1);
      data_done    |= (axi_wvalid === 1'b1) && (axi_wready === 1'b1);
      @(negedge clk_reg);
      if (address_done) axi_awvalid = 1'b0;
      if (data_done)    axi_wvalid  = 1'b0;
    end
    axi_awvalid = 1'b0;
    axi_wvalid  = 1'b0;
    repeat (8) @(negedge clk_reg);
  endtask

  task automatic axi_read(input logic [11:0] address);
    @(negedge clk_reg);
    axi_arvalid = 1'b1;
    axi_araddr  = address;
    for (int cycle = 0; cycle < 32; cycle++) begin
      @(posedge clk_reg);
      if (axi_arready === 1'b1) break;
    end
    @(negedge clk_reg);
    axi_arvalid = 1'b0;
    repeat (8) @(negedge clk_reg);
  endtask

`ifdef GROUP_MASK

  // GROUP_MASK is cleared by the register reset alone, so it reads 0 here
  // only if that reset was applied at power-up
  logic [31:0] mask_word     = 'x;
  logic [1:0]  mask_response = 'x;
  bit          mask_answered = 1'b0;

  task automatic read_group_mask();
    fork
      axi_read(12'h010);
      for (int cycle = 0; cycle < 48 && !mask_answered; cycle++) begin
        @(negedge clk_reg);
        if (axi_rvalid === 1'b1) begin
          mask_answered = 1'b1;
          mask_word     = axi_rdata;
          mask_response = axi_rresp;
        end
      end
    join
  endtask

`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  initial begin
    repeat (RESET_REG_CYCLES) @(posedge clk_reg);
    @(negedge clk_core);
    rst_core_n = 1'b1;
    rst_reg_n  = 1'b1;

    repeat (CLEAR_CYCLES + SETTLE_CYCLES) @(posedge clk_core);
    checking = 1'b1;

    // CONFIG is read-only, so the write is answered SLVERR
    axi_write(12'h00C, 32'h0);
    axi_read(12'h000);
`ifdef GROUP_MASK
    read_group_mask();
`endif
    repeat (CHECK_CYCLES) @(posedge clk_core);
    checking = 1'b0;

    for (int index = 0; index < SIGNALS; index++) begin
      if (!WATCH_SCAN_OUT && index >= TOP_SIGNALS && index < TOP_SIGNALS + CHAINS) begin
        continue;
      end
      if (seen[index] == 0) begin
        $display("FAIL  %-22s never sampled", name[index]);
      end else if (unknown[index] != 0) begin
        $display("FAIL  %-22s X or Z in %0d of %0d samples, first at %0.1f ns",
                 name[index], unknown[index], seen[index], first_bad[index]);
      end else begin
        $display("PASS  %-22s %0d samples", name[index], seen[index]);
      end
    end
`ifdef GROUP_MASK
    if (!mask_answered) begin
      $display("FAIL  %-22s read never answered", "GROUP_MASK");
    end else if (mask_word !== 32'h0 || mask_response !== 2'b00) begin
      $display("FAIL  %-22s read %h, response %b, expected 0 with OKAY", "GROUP_MASK", mask_word, mask_response);
    end else begin
      $display("PASS  %-22s reads 0 after both resets", "GROUP_MASK");
    end
`endif
    $display("RESET_TB DONE");
    $finish;
  end

endmodule
