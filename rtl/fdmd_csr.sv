// AXI4-Lite register block with event counters, interrupt and firmware table requests.
module fdmd_csr (
  input  logic        ctl_clk,
  input  logic        ctl_rst_n,
  input  logic        ctl_clr_n,
  input  logic        core_clk,
  input  logic        core_rst_n,
  input  logic        core_clr_n,

  input  logic        axil_awvalid,
  output logic        axil_awready,
  input  logic [11:0] axil_awaddr,
  input  logic [2:0]  axil_awprot,
  input  logic        axil_wvalid,
  output logic        axil_wready,
  input  logic [31:0] axil_wdata,
  input  logic [3:0]  axil_wstrb,
  output logic        axil_bvalid,
  input  logic        axil_bready,
  output logic [1:0]  axil_bresp,
  input  logic        axil_arvalid,
  output logic        axil_arready,
  input  logic [11:0] axil_araddr,
  input  logic [2:0]  axil_arprot,
  output logic        axil_rvalid,
  input  logic        axil_rready,
  output logic [31:0] axil_rdata,
  output logic [1:0]  axil_rresp,
  output logic        ctl_irq,

  output logic        acq_enable,
  output logic [5:0]  cfg_first_carrier,
  output logic [5:0]  cfg_pixel_count,
  output logic [1:0]  cfg_binning,
  output logic [1:0]  cfg_stream_sel,
  output logic [35:0] open_threshold,
  output logic [35:0] close_threshold,
  output logic        tbl_request,
  output logic        tbl_write,
  output logic [7:0]  tbl_addr,
  output logic [63:0] tbl_wdata,

  input  logic        running,
  input  logic        flush_end,
  input  logic [1:0]  tile_busy,
  input  logic        event_opened,
  input  logic        tile_closed,
  input  logic        line_dropped,
  input  logic        tbl_done,
  input  logic [63:0] tbl_rdata
);

  localparam logic [9:0] ADDR_ID          = 10'h000;
  localparam logic [9:0] ADDR_CTRL        = 10'h001;
  localparam logic [9:0] ADDR_STATUS      = 10'h002;
  localparam logic [9:0] ADDR_LINE_CFG    = 10'h003;
  localparam logic [9:0] ADDR_OPEN_LO     = 10'h004;
  localparam logic [9:0] ADDR_OPEN_HI     = 10'h005;
  localparam logic [9:0] ADDR_CLOSE_LO    = 10'h006;
  localparam logic [9:0] ADDR_CLOSE_HI    = 10'h007;
  localparam logic [9:0] ADDR_IRQ_STATUS  = 10'h008;
  localparam logic [9:0] ADDR_IRQ_ENABLE  = 10'h009;
  localparam logic [9:0] ADDR_EVENT_COUNT = 10'h00A;
  localparam logic [9:0] ADDR_TILE_COUNT  = 10'h00B;
  localparam logic [9:0] ADDR_DROP_COUNT  = 10'h00C;

  localparam logic [31:0] BLOCK_ID = 32'h4644_4D44;

  // CORE-SIDE CROSSING FLOPS

  logic       event_toggle;
  logic       tile_toggle;
  logic       drop_toggle;
  logic       run_toggle;
  logic       running_mirror;
  logic [1:0] tile_busy_mirror;

  // The run end is registered from the flush end, which a core reset never raises, so the fall of
  // RUNNING that a reset causes is never counted.
  logic run_done;

  always_ff @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      run_done <= 1'b0;
    end else begin
      run_done <= flush_end;
    end
  end

  always_ff @(posedge core_clk) begin
    if (!core_clr_n) begin
      event_toggle <= 1'b0;
      tile_toggle <= 1'b0;
      drop_toggle <= 1'b0;
      run_toggle <= 1'b0;
      running_mirror <= 1'b0;
      tile_busy_mirror <= 2'b00;
    end else begin
      event_toggle <= event_toggle ^ event_opened;
      tile_toggle <= tile_toggle ^ tile_closed;
      drop_toggle <= drop_toggle ^ line_dropped;
      run_toggle <= run_toggle ^ run_done;
      running_mirror <= running;
      tile_busy_mirror <= tile_busy;
    end
  end

  // CORE EVENTS

  // The copies follow the toggles in every cycle, and a change counts only while the core is out of reset, so clearing the toggles is never an event.
  logic event_seen;
  logic tile_seen;
  logic drop_seen;
  logic run_seen;

  always_ff @(posedge ctl_clk) begin
    event_seen <= event_toggle;
    tile_seen <= tile_toggle;
    drop_seen <= drop_toggle;
    run_seen <= run_toggle;
  end

  // A run end sets its status bit without a registered stage, to keep the change to a few gates.
  logic run_end;

  always_comb begin
    run_end = core_clr_n && run_toggle != run_seen;
  end

  // Registered here so that the core-to-control paths, which get one core period, end at these flops.
  logic event_new;
  logic tile_new;
  logic drop_new;

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      event_new <= 1'b0;
      tile_new <= 1'b0;
      drop_new <= 1'b0;
    end else begin
      event_new <= core_clr_n && event_toggle != event_seen;
      tile_new <= core_clr_n && tile_toggle != tile_seen;
      drop_new <= core_clr_n && drop_toggle != drop_seen;
    end
  end

  // WRITE CHANNEL

  logic       aw_full;
  logic       w_full;
  logic [9:0] write_addr;
  logic [31:0] write_data;
  logic [3:0] write_strobe;
  logic       bresp_error;

  logic aw_take;
  logic w_take;
  logic b_take;

  always_comb begin
    aw_take = axil_awvalid && axil_awready;
    w_take = axil_wvalid && axil_wready;
    b_take = axil_bvalid && axil_bready;
  end

  always_ff @(posedge ctl_clk) begin
    if (aw_take) begin
      write_addr <= axil_awaddr[11:2];
    end
    if (w_take) begin
      write_data <= axil_wdata;
      write_strobe <= axil_wstrb;
    end
  end

  // READ CHANNEL

  logic       ar_full;
  logic [9:0] read_addr;
  logic       rresp_error;

  logic ar_take;
  logic r_take;

  always_comb begin
    ar_take = axil_arvalid && axil_arready;
    r_take = axil_rvalid && axil_rready;
  end

  always_ff @(posedge ctl_clk) begin
    if (ar_take) begin
      read_addr <= axil_araddr[11:2];
    end
  end

  // WRITE DECODE

  logic table_busy;
  logic table_done;

  logic write_pending;
  logic write_strobe_ok;
  logic write_register;
  logic write_table;
  logic write_done;
  logic write_error;
  logic line_cfg_ok;
  logic [6:0] carrier_end;

  always_comb begin
    table_done = table_busy && tbl_done == tbl_request;

    write_pending = aw_full && w_full && !axil_bvalid;
    write_strobe_ok = write_strobe == 4'hF;
    write_register = write_pending && write_strobe_ok && !write_addr[9];
    write_table = write_pending && write_strobe_ok && write_addr[9] && write_addr[0];

    carrier_end = {1'b0, write_data[5:0]} + {1'b0, write_data[13:8]};
    line_cfg_ok = write_data[5:1] != 5'd0
               && write_data[13:8] != 6'd0
               && write_data[13:8] <= 6'd48
               && carrier_end <= 7'd64;

    write_done = write_pending && (!write_table || !core_clr_n || (table_done && tbl_write));

    if (!write_strobe_ok) begin
      write_error = 1'b1;
    end else if (write_addr[9]) begin
      write_error = write_addr[0] && !core_clr_n;
    end else if (write_addr == ADDR_LINE_CFG) begin
      write_error = !line_cfg_ok;
    end else begin
      write_error = write_addr > ADDR_DROP_COUNT;
    end
  end

  logic write_ctrl;
  logic write_line_cfg;
  logic write_open_lo;
  logic write_open_hi;
  logic write_close_lo;
  logic write_close_hi;
  logic write_irq_status;
  logic write_irq_enable;
  logic write_table_low;

  always_comb begin
    write_ctrl = write_register && write_addr == ADDR_CTRL;
    write_line_cfg = write_register && write_addr == ADDR_LINE_CFG && line_cfg_ok;
    write_open_lo = write_register && write_addr == ADDR_OPEN_LO;
    write_open_hi = write_register && write_addr == ADDR_OPEN_HI;
    write_close_lo = write_register && write_addr == ADDR_CLOSE_LO;
    write_close_hi = write_register && write_addr == ADDR_CLOSE_HI;
    write_irq_status = write_register && write_addr == ADDR_IRQ_STATUS;
    write_irq_enable = write_register && write_addr == ADDR_IRQ_ENABLE;
    write_table_low = write_pending && write_strobe_ok && write_addr[9] && !write_addr[0];
  end

  // TABLE REQUESTS

  logic read_pending;
  logic read_table;
  logic read_done;
  logic issue_write;
  logic issue_read;

  always_comb begin
    read_pending = ar_full && !axil_rvalid;
    read_table = read_pending && read_addr[9];
    read_done = read_pending && (!read_addr[9] || !core_clr_n || (table_done && !tbl_write));

    issue_write = write_table && core_clr_n && !table_busy;
    issue_read = read_table && core_clr_n && !table_busy && !write_table;
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      table_busy <= 1'b0;
    end else if (!core_clr_n) begin
      table_busy <= 1'b0;
    end else if (issue_write || issue_read) begin
      table_busy <= 1'b1;
    end else if (table_done) begin
      table_busy <= 1'b0;
    end
  end

  // Cleared with the core as well, so that the request and the core's done toggle agree after a core reset.
  always_ff @(posedge ctl_clk) begin
    if (!ctl_clr_n || !core_clr_n) begin
      tbl_request <= 1'b0;
    end else if (issue_write || issue_read) begin
      tbl_request <= !tbl_request;
    end
  end

  always_ff @(posedge ctl_clk) begin
    if (!ctl_clr_n) begin
      tbl_write <= 1'b0;
      tbl_addr <= 8'd0;
      tbl_wdata <= 64'd0;
    end else begin
      if (issue_write || issue_read) begin
        tbl_write <= issue_write;
      end
      if (issue_write) begin
        tbl_addr <= write_addr[8:1];
        tbl_wdata[63:32] <= write_data;
      end else if (issue_read) begin
        tbl_addr <= read_addr[8:1];
      end
      if (write_table_low) begin
        tbl_wdata[31:0] <= write_data;
      end
    end
  end

  // HANDSHAKE STATE

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      aw_full <= 1'b0;
      w_full <= 1'b0;
      axil_awready <= 1'b0;
      axil_wready <= 1'b0;
      axil_bvalid <= 1'b0;
      bresp_error <= 1'b0;
      ar_full <= 1'b0;
      axil_arready <= 1'b0;
      axil_rvalid <= 1'b0;
      rresp_error <= 1'b0;
    end else begin
      if (aw_take) begin
        aw_full <= 1'b1;
      end else if (b_take) begin
        aw_full <= 1'b0;
      end
      if (w_take) begin
        w_full <= 1'b1;
      end else if (b_take) begin
        w_full <= 1'b0;
      end
      axil_awready <= !aw_take && (!aw_full || b_take);
      axil_wready <= !w_take && (!w_full || b_take);

      if (write_done) begin
        axil_bvalid <= 1'b1;
        bresp_error <= write_error;
      end else if (b_take) begin
        axil_bvalid <= 1'b0;
      end

      if (ar_take) begin
        ar_full <= 1'b1;
      end else if (r_take) begin
        ar_full <= 1'b0;
      end
      axil_arready <= !ar_take && (!ar_full || r_take);

      if (read_done) begin
        axil_rvalid <= 1'b1;
        rresp_error <= read_addr[9] ? !core_clr_n : read_addr > ADDR_DROP_COUNT;
      end else if (r_take) begin
        axil_rvalid <= 1'b0;
      end
    end
  end

  assign axil_bresp = {bresp_error, 1'b0};
  assign axil_rresp = {rresp_error, 1'b0};

  // CONFIGURATION READ BY THE CORE

  logic [31:0] open_staged;
  logic [31:0] close_staged;

  always_ff @(posedge ctl_clk) begin
    if (!ctl_clr_n) begin
      acq_enable <= 1'b0;
      cfg_first_carrier <= 6'd2;
      cfg_pixel_count <= 6'd48;
      cfg_binning <= 2'd0;
      cfg_stream_sel <= 2'd0;
      open_threshold <= 36'hF_FFFF_FFFF;
      close_threshold <= 36'd0;
    end else begin
      if (write_ctrl) begin
        acq_enable <= write_data[0];
      end
      if (write_line_cfg) begin
        cfg_first_carrier <= write_data[5:0];
        cfg_pixel_count <= write_data[13:8];
        cfg_binning <= write_data[17:16];
        cfg_stream_sel <= write_data[21:20];
      end
      if (write_open_hi) begin
        open_threshold <= {write_data[3:0], open_staged};
      end
      if (write_close_hi) begin
        close_threshold <= {write_data[3:0], close_staged};
      end
    end
  end

  // CONTROL-ONLY REGISTERS

  logic [3:0]  irq_status;
  logic [3:0]  irq_enable;
  logic [31:0] event_count;
  logic [31:0] tile_count;
  logic [31:0] drop_count;

  logic [3:0] irq_status_next;
  logic [3:0] irq_enable_next;

  always_comb begin
    irq_status_next = irq_status;
    if (write_irq_status) begin
      irq_status_next = irq_status & ~write_data[3:0];
    end
    irq_status_next = irq_status_next | {run_end, drop_new, tile_new, event_new};

    irq_enable_next = write_irq_enable ? write_data[3:0] : irq_enable;
  end

  always_ff @(posedge ctl_clk or negedge ctl_rst_n) begin
    if (!ctl_rst_n) begin
      open_staged <= 32'hFFFF_FFFF;
      close_staged <= 32'd0;
      irq_status <= 4'd0;
      irq_enable <= 4'd0;
      ctl_irq <= 1'b0;
      event_count <= 32'd0;
      tile_count <= 32'd0;
      drop_count <= 32'd0;
    end else begin
      if (write_open_lo) begin
        open_staged <= write_data;
      end
      if (write_close_lo) begin
        close_staged <= write_data;
      end

      irq_status <= irq_status_next;
      irq_enable <= irq_enable_next;
      ctl_irq <= (irq_status_next & irq_enable_next) != 4'd0;

      if (event_new) begin
        event_count <= event_count + 32'd1;
      end
      if (tile_new) begin
        tile_count <= tile_count + 32'd1;
      end
      if (drop_new) begin
        drop_count <= drop_count + 32'd1;
      end
    end
  end

  // READ DATA

  logic [31:0] register_data;

  always_comb begin
    case (read_addr)
      ADDR_ID:          register_data = BLOCK_ID;
      ADDR_CTRL:        register_data = {31'd0, acq_enable};
      ADDR_STATUS:      register_data = {28'd0, tile_busy_mirror & {2{core_clr_n}}, !core_clr_n, running_mirror && core_clr_n};
      ADDR_LINE_CFG:    register_data = {10'd0, cfg_stream_sel, 2'd0, cfg_binning, 2'd0, cfg_pixel_count, 2'd0, cfg_first_carrier};
      ADDR_OPEN_LO:     register_data = open_threshold[31:0];
      ADDR_OPEN_HI:     register_data = {28'd0, open_threshold[35:32]};
      ADDR_CLOSE_LO:    register_data = close_threshold[31:0];
      ADDR_CLOSE_HI:    register_data = {28'd0, close_threshold[35:32]};
      ADDR_IRQ_STATUS:  register_data = {28'd0, irq_status};
      ADDR_IRQ_ENABLE:  register_data = {28'd0, irq_enable};
      ADDR_EVENT_COUNT: register_data = event_count;
      ADDR_TILE_COUNT:  register_data = tile_count;
      ADDR_DROP_COUNT:  register_data = drop_count;
      default:          register_data = 32'd0;
    endcase
  end

  always_ff @(posedge ctl_clk) begin
    if (read_done) begin
      if (!read_addr[9]) begin
        axil_rdata <= register_data;
      end else if (!core_clr_n) begin
        axil_rdata <= 32'd0;
      end else if (read_addr[0]) begin
        axil_rdata <= tbl_rdata[63:32];
      end else begin
        axil_rdata <= tbl_rdata[31:0];
      end
    end
  end

endmodule
