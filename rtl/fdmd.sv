// Four-stream frequency-multiplexed fluorescence demodulator.
module fdmd #(
  parameter int CHAN_WIDTH = 14
) (
  input  logic        core_clk,
  input  logic        ctl_clk,
  input  logic        core_rst_n,
  input  logic        ctl_rst_n,

  input  logic        smp_valid,
  input  logic [47:0] smp_data,

  output logic [63:0] tile_tdata,
  output logic        tile_tvalid,
  input  logic        tile_tready,
  output logic        tile_tlast,
  output logic [31:0] tile_tuser,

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

  input  logic        scan_en,
  input  logic        test_mode,
  input  logic [7:0]  scan_in,
  output logic [7:0]  scan_out
);

  // Scan insertion stitches the chains and drives these pins.
  assign scan_out = 8'd0;

  // RESETS

  logic core_rst_n_sync;
  logic ctl_rst_n_sync;
  logic core_clr_n;
  logic ctl_clr_n;

  fdmd_rst_sync u_core_rst (
    .clk       (core_clk),
    .rst_n_in  (core_rst_n),
    .test_mode (test_mode),
    .rst_n_out (core_rst_n_sync)
  );

  fdmd_rst_sync u_ctl_rst (
    .clk       (ctl_clk),
    .rst_n_in  (ctl_rst_n),
    .test_mode (test_mode),
    .rst_n_out (ctl_rst_n_sync)
  );

  fdmd_sync u_core_clr (
    .clk       (core_clk),
    .d         (core_rst_n),
    .test_mode (test_mode),
    .d_test    (core_rst_n),
    .q         (core_clr_n)
  );

  fdmd_sync u_ctl_clr (
    .clk       (ctl_clk),
    .d         (ctl_rst_n),
    .test_mode (test_mode),
    .d_test    (ctl_rst_n),
    .q         (ctl_clr_n)
  );

  // ROOT CLOCK GATES

  logic front_busy;
  logic pipe_busy;
  logic tbl_pending;
  logic [1:0] tile_busy;
  logic readout_busy;

  logic core_resetting;
  logic clk_front;
  logic clk_carrier;
  logic clk_table;
  logic clk_tile;
  logic clk_readout;

  // Every gate is open while the core is in reset, so that the synchronous clears act on gated flops.
  assign core_resetting = !core_rst_n_sync || !core_clr_n;

  fdmd_clkgate u_cg_front (
    .clk     (core_clk),
    .en      (front_busy || core_resetting),
    .test_en (scan_en),
    .gclk    (clk_front)
  );

  fdmd_clkgate u_cg_carrier (
    .clk     (core_clk),
    .en      (pipe_busy || core_resetting),
    .test_en (scan_en),
    .gclk    (clk_carrier)
  );

  fdmd_clkgate u_cg_table (
    .clk     (core_clk),
    .en      (pipe_busy || tbl_pending || core_resetting),
    .test_en (scan_en),
    .gclk    (clk_table)
  );

  fdmd_clkgate u_cg_tile (
    .clk     (core_clk),
    .en      (pipe_busy || tile_busy != 2'b00 || readout_busy || core_resetting),
    .test_en (scan_en),
    .gclk    (clk_tile)
  );

  fdmd_clkgate u_cg_readout (
    .clk     (core_clk),
    .en      (tile_busy != 2'b00 || readout_busy || core_resetting),
    .test_en (scan_en),
    .gclk    (clk_readout)
  );

  // SAMPLE INPUT

  logic        acq_enable;
  logic        running;
  logic        flush_end;

  logic        smp_out_valid;
  logic [1:0]  smp_out_stream;
  logic [5:0]  smp_out_branch;
  logic [11:0] smp_out_sample;
  logic [1:0]  smp_out_history;
  logic        smp_out_line;

  fdmd_smp_in u_smp_in (
    .clk         (core_clk),
    .clk_front   (clk_front),
    .rst_n       (core_rst_n_sync),
    .smp_valid   (smp_valid),
    .smp_data    (smp_data),
    .acq_enable  (acq_enable),
    .front_busy  (front_busy),
    .pipe_busy   (pipe_busy),
    .running     (running),
    .flush_end   (flush_end),
    .out_valid   (smp_out_valid),
    .out_stream  (smp_out_stream),
    .out_branch  (smp_out_branch),
    .out_sample  (smp_out_sample),
    .out_history (smp_out_history),
    .out_line    (smp_out_line)
  );

  // CHANNELIZER

  logic        chan_out_valid;
  logic [15:0] chan_out_data;
  logic        chan_out_line;
  logic        chan_out_first;

  fdmd_chan #(
    .CHAN_WIDTH (CHAN_WIDTH)
  ) u_chan (
    .clk        (clk_front),
    .rst_n      (core_rst_n_sync),
    .test_mode  (test_mode),
    .in_valid   (smp_out_valid),
    .in_stream  (smp_out_stream),
    .in_branch  (smp_out_branch),
    .in_sample  (smp_out_sample),
    .in_history (smp_out_history),
    .in_line    (smp_out_line),
    .out_valid  (chan_out_valid),
    .out_data   (chan_out_data),
    .out_line   (chan_out_line),
    .out_first  (chan_out_first)
  );

  // FFT

  logic        fft_out_valid;
  logic [15:0] fft_out_re;
  logic [15:0] fft_out_im;
  logic [5:0]  fft_out_position;
  logic [1:0]  fft_out_stream;
  logic        fft_out_line;

  fdmd_fft u_fft (
    .clk          (clk_front),
    .rst_n        (core_rst_n_sync),
    .test_mode    (test_mode),
    .in_valid     (chan_out_valid),
    .in_data      (chan_out_data),
    .in_line      (chan_out_line),
    .in_first     (chan_out_first),
    .out_valid    (fft_out_valid),
    .out_re       (fft_out_re),
    .out_im       (fft_out_im),
    .out_position (fft_out_position),
    .out_stream   (fft_out_stream),
    .out_line     (fft_out_line)
  );

  // CARRIER STAGE

  logic [5:0]  cfg_first_carrier;
  logic [5:0]  cfg_pixel_count;
  logic [1:0]  cfg_binning;
  logic [1:0]  cfg_stream_sel;
  logic        event_open;

  logic        line_start;
  logic        line;
  logic [5:0]  line_first_carrier;
  logic [5:0]  line_pixel_count;
  logic [1:0]  line_binning;
  logic [1:0]  line_stream_sel;
  logic        color_valid;
  logic [5:0]  color_pixel;
  logic [1:0]  color_index;
  logic [15:0] color_value;
  logic        line_end;

  logic        tbl_request;
  logic        tbl_write;
  logic [7:0]  tbl_addr;
  logic [63:0] tbl_wdata;
  logic        tbl_done;
  logic [63:0] tbl_rdata;

  fdmd_carrier u_carrier (
    .clk               (clk_carrier),
    .clk_table         (clk_table),
    .rst_n             (core_rst_n_sync),
    .clr_n             (core_clr_n),
    .test_mode         (test_mode),
    .in_valid          (fft_out_valid),
    .in_re             (fft_out_re),
    .in_im             (fft_out_im),
    .in_position       (fft_out_position),
    .in_stream         (fft_out_stream),
    .in_line           (fft_out_line),
    .cfg_first_carrier (cfg_first_carrier),
    .cfg_pixel_count   (cfg_pixel_count),
    .cfg_binning       (cfg_binning),
    .cfg_stream_sel    (cfg_stream_sel),
    .event_open        (event_open),
    .line_start        (line_start),
    .line              (line),
    .first_carrier     (line_first_carrier),
    .pixel_count       (line_pixel_count),
    .binning           (line_binning),
    .stream_sel        (line_stream_sel),
    .color_valid       (color_valid),
    .pixel             (color_pixel),
    .color             (color_index),
    .value             (color_value),
    .line_end          (line_end),
    .ctl_clr_n         (ctl_clr_n),
    .tbl_request       (tbl_request),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .tbl_done          (tbl_done),
    .tbl_rdata         (tbl_rdata),
    .tbl_pending       (tbl_pending)
  );

  // TILE ASSEMBLY

  logic [35:0] open_threshold;
  logic [35:0] close_threshold;
  logic        event_opened;
  logic        tile_closed;
  logic        line_dropped;
  logic        oldest;
  logic [29:0] header_a;
  logic [29:0] header_b;
  logic [31:0] event_number_a;
  logic [31:0] event_number_b;
  logic [1:0]  tile_release;
  logic        rd_en;
  logic        rd_tile;
  logic [4:0]  rd_row;
  logic [5:0]  rd_pixel;
  logic [63:0] rd_data;

  fdmd_tile u_tile (
    .clk             (clk_tile),
    .rst_n           (core_rst_n_sync),
    .test_mode       (test_mode),
    .line_start      (line_start),
    .line            (line),
    .first_carrier   (line_first_carrier),
    .pixel_count     (line_pixel_count),
    .binning         (line_binning),
    .stream_sel      (line_stream_sel),
    .color_valid     (color_valid),
    .pixel           (color_pixel),
    .color           (color_index),
    .value           (color_value),
    .line_end        (line_end),
    .open_threshold  (open_threshold),
    .close_threshold (close_threshold),
    .event_open      (event_open),
    .event_opened    (event_opened),
    .tile_closed     (tile_closed),
    .line_dropped    (line_dropped),
    .tile_busy       (tile_busy),
    .oldest          (oldest),
    .header_a        (header_a),
    .header_b        (header_b),
    .event_number_a  (event_number_a),
    .event_number_b  (event_number_b),
    .tile_release    (tile_release),
    .rd_en           (rd_en),
    .rd_tile         (rd_tile),
    .rd_row          (rd_row),
    .rd_pixel        (rd_pixel),
    .rd_data         (rd_data)
  );

  // READOUT

  fdmd_readout u_readout (
    .clk            (clk_readout),
    .rst_n          (core_rst_n_sync),
    .tile_busy      (tile_busy),
    .oldest         (oldest),
    .header_a       (header_a),
    .header_b       (header_b),
    .event_number_a (event_number_a),
    .event_number_b (event_number_b),
    .tile_release   (tile_release),
    .rd_en          (rd_en),
    .rd_tile        (rd_tile),
    .rd_row         (rd_row),
    .rd_pixel       (rd_pixel),
    .rd_data        (rd_data),
    .busy           (readout_busy),
    .tile_tdata     (tile_tdata),
    .tile_tvalid    (tile_tvalid),
    .tile_tready    (tile_tready),
    .tile_tlast     (tile_tlast),
    .tile_tuser     (tile_tuser)
  );

  // CONTROL

  fdmd_csr u_csr (
    .ctl_clk           (ctl_clk),
    .ctl_rst_n         (ctl_rst_n_sync),
    .ctl_clr_n         (ctl_clr_n),
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n_sync),
    .core_clr_n        (core_clr_n),
    .axil_awvalid      (axil_awvalid),
    .axil_awready      (axil_awready),
    .axil_awaddr       (axil_awaddr),
    .axil_awprot       (axil_awprot),
    .axil_wvalid       (axil_wvalid),
    .axil_wready       (axil_wready),
    .axil_wdata        (axil_wdata),
    .axil_wstrb        (axil_wstrb),
    .axil_bvalid       (axil_bvalid),
    .axil_bready       (axil_bready),
    .axil_bresp        (axil_bresp),
    .axil_arvalid      (axil_arvalid),
    .axil_arready      (axil_arready),
    .axil_araddr       (axil_araddr),
    .axil_arprot       (axil_arprot),
    .axil_rvalid       (axil_rvalid),
    .axil_rready       (axil_rready),
    .axil_rdata        (axil_rdata),
    .axil_rresp        (axil_rresp),
    .ctl_irq           (ctl_irq),
    .acq_enable        (acq_enable),
    .cfg_first_carrier (cfg_first_carrier),
    .cfg_pixel_count   (cfg_pixel_count),
    .cfg_binning       (cfg_binning),
    .cfg_stream_sel    (cfg_stream_sel),
    .open_threshold    (open_threshold),
    .close_threshold   (close_threshold),
    .tbl_request       (tbl_request),
    .tbl_write         (tbl_write),
    .tbl_addr          (tbl_addr),
    .tbl_wdata         (tbl_wdata),
    .running           (running),
    .flush_end         (flush_end),
    .tile_busy         (tile_busy),
    .event_opened      (event_opened),
    .tile_closed       (tile_closed),
    .line_dropped      (line_dropped),
    .tbl_done          (tbl_done),
    .tbl_rdata         (tbl_rdata)
  );

endmodule
