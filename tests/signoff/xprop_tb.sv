// Four-state check that no control output of the netlist is unknown once both resets have acted.
`timescale 1ns / 1ps

module xprop_tb;

  localparam real PERIOD_NS = 8.0;
  localparam int RESET_CYCLES = 40;
  localparam int QUIET_CYCLES = 2000;

  logic        core_clk;
  logic        ctl_clk;
  logic        core_rst_n;
  logic        ctl_rst_n;
  logic [63:0] tile_tdata;
  logic        tile_tvalid;
  logic        tile_tlast;
  logic [31:0] tile_tuser;
  logic        axil_awready;
  logic        axil_wready;
  logic        axil_bvalid;
  logic [1:0]  axil_bresp;
  logic        axil_arready;
  logic        axil_rvalid;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        ctl_irq;
  logic [7:0]  scan_out;

  fdmd dut (
    .core_clk     (core_clk),
    .ctl_clk      (ctl_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .smp_valid    (1'b0),
    .smp_data     (48'h0),
    .tile_tdata   (tile_tdata),
    .tile_tvalid  (tile_tvalid),
    .tile_tready  (1'b1),
    .tile_tlast   (tile_tlast),
    .tile_tuser   (tile_tuser),
    .axil_awvalid (1'b0),
    .axil_awready (axil_awready),
    .axil_awaddr  (12'h0),
    .axil_awprot  (3'h0),
    .axil_wvalid  (1'b0),
    .axil_wready  (axil_wready),
    .axil_wdata   (32'h0),
    .axil_wstrb   (4'h0),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (1'b0),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (1'b0),
    .axil_arready (axil_arready),
    .axil_araddr  (12'h0),
    .axil_arprot  (3'h0),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (1'b0),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .ctl_irq      (ctl_irq),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      (8'h0),
    .scan_out     (scan_out)
  );

  wire [10:0] control = {tile_tvalid, tile_tlast, axil_awready, axil_wready, axil_arready, axil_bvalid,
                         axil_rvalid, axil_bresp, axil_rresp, ctl_irq};
  localparam string NAMES = "tile_tvalid tile_tlast axil_awready axil_wready axil_arready axil_bvalid axil_rvalid axil_bresp[1:0] axil_rresp[1:0] ctl_irq";

  // CLOCKS
  // Both clocks rise together on every second core edge, as the SoC delivers them.
  int edge_count;
  initial begin
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    edge_count = 0;
    forever begin
      #(PERIOD_NS / 2.0);
      edge_count++;
      core_clk = 1'b1;
      ctl_clk = edge_count % 2 == 0;
      #(PERIOD_NS / 2.0);
      core_clk = 1'b0;
    end
  end

  // CHECK
  bit checking;
  int checked;
  int unknown;
  always @(posedge core_clk) begin
    if (edge_count == 1)
      $display("xprop: before reset has acted, control outputs are %b", control);
    if (checking) begin
      checked++;
      if ($isunknown(control)) begin
        unknown++;
        if (unknown <= 10)
          $display("xprop: unknown control output at core edge %0d: %b (%s)", edge_count, control, NAMES);
      end
    end
  end

  // RESETS
  // Both resets are asserted at time zero and released one after the other, control first.
  initial begin
    checking = 1'b0;
    checked = 0;
    unknown = 0;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (RESET_CYCLES) @(negedge core_clk);
    ctl_rst_n = 1'b1;
    repeat (4) @(negedge core_clk);
    core_rst_n = 1'b1;
    @(negedge core_clk);
    checking = 1'b1;
    repeat (QUIET_CYCLES) @(negedge core_clk);
    $display("xprop: outputs %s", NAMES);
    $display("xprop: %0d core edges checked after both resets, %0d with an unknown control output", checked,
             unknown);
    if (checked > 0 && unknown == 0) $display("XPROP PASS");
    else $display("XPROP FAIL");
    $finish;
  end

endmodule
