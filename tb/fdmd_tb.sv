`timescale 1ns / 1ps

// The change's bench runs from a patched copy, so its cases folder is given at build time.
`ifndef FDMD_CASES
`define FDMD_CASES "tests/cases/"
`endif

module fdmd_tb;

  // OPERATION CODES
  localparam logic [7:0] OP_WRITE = 8'h01;
  localparam logic [7:0] OP_READ = 8'h02;
  localparam logic [7:0] OP_CORE_RESET = 8'h03;
  localparam logic [7:0] OP_CTL_RESET = 8'h04;
  localparam logic [7:0] OP_TREADY = 8'h05;
  localparam logic [7:0] OP_AXI_STALL = 8'h06;
  localparam logic [7:0] OP_IRQ = 8'h07;
  localparam logic [7:0] OP_POLL = 8'h08;
  localparam logic [7:0] OP_SAME_CYCLE = 8'h09;
  localparam logic [7:0] OP_FIGURE = 8'h0A;
  localparam logic [7:0] OP_RISE = 8'h0B;
  localparam logic [7:0] OP_END = 8'h0C;
  localparam logic [7:0] OP_SYNC = 8'h0D;
  localparam logic [7:0] OP_RISES = 8'h0E;
  localparam logic [7:0] OP_QUIET = 8'h0F;

  localparam logic [31:0] ASAP = 32'hFFFF_FFFF;
  localparam int MAX_SLOTS = 65536;
  localparam int MAX_OPS = 4096;
  localparam int MAX_WORDS = 32768;
  localparam int MAX_RISES = 256;
  localparam int AXI_TIMEOUT = 1000;

  // CLOCKS AND RESETS
  real period_ns;
  logic core_clk;
  logic ctl_clk;
  logic core_rst_n;
  logic ctl_rst_n;
  int tick;
  int epoch;
  int cc_origin;
  bit checks_on;
  bit core_in_reset;
  bit ctl_in_reset;

  // DUT PORTS
  logic        smp_valid;
  logic [47:0] smp_data;
  logic [63:0] tile_tdata;
  logic        tile_tvalid;
  logic        tile_tready;
  logic        tile_tlast;
  logic [31:0] tile_tuser;
  logic        axil_awvalid;
  logic        axil_awready;
  logic [11:0] axil_awaddr;
  logic [2:0]  axil_awprot;
  logic        axil_wvalid;
  logic        axil_wready;
  logic [31:0] axil_wdata;
  logic [3:0]  axil_wstrb;
  logic        axil_bvalid;
  logic        axil_bready;
  logic [1:0]  axil_bresp;
  logic        axil_arvalid;
  logic        axil_arready;
  logic [11:0] axil_araddr;
  logic [2:0]  axil_arprot;
  logic        axil_rvalid;
  logic        axil_rready;
  logic [31:0] axil_rdata;
  logic [1:0]  axil_rresp;
  logic        ctl_irq;
  logic        scan_en;
  logic        test_mode;
  logic [7:0]  scan_in;
  logic [7:0]  scan_out;

  fdmd dut (
    .core_clk     (core_clk),
    .ctl_clk      (ctl_clk),
    .core_rst_n   (core_rst_n),
    .ctl_rst_n    (ctl_rst_n),
    .smp_valid    (smp_valid),
    .smp_data     (smp_data),
    .tile_tdata   (tile_tdata),
    .tile_tvalid  (tile_tvalid),
    .tile_tready  (tile_tready),
    .tile_tlast   (tile_tlast),
    .tile_tuser   (tile_tuser),
    .axil_awvalid (axil_awvalid),
    .axil_awready (axil_awready),
    .axil_awaddr  (axil_awaddr),
    .axil_awprot  (axil_awprot),
    .axil_wvalid  (axil_wvalid),
    .axil_wready  (axil_wready),
    .axil_wdata   (axil_wdata),
    .axil_wstrb   (axil_wstrb),
    .axil_bvalid  (axil_bvalid),
    .axil_bready  (axil_bready),
    .axil_bresp   (axil_bresp),
    .axil_arvalid (axil_arvalid),
    .axil_arready (axil_arready),
    .axil_araddr  (axil_araddr),
    .axil_arprot  (axil_arprot),
    .axil_rvalid  (axil_rvalid),
    .axil_rready  (axil_rready),
    .axil_rdata   (axil_rdata),
    .axil_rresp   (axil_rresp),
    .ctl_irq      (ctl_irq),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // CASE FILES
  string test_name;
  logic [51:0]  samples [MAX_SLOTS + 1];
  logic [159:0] script [MAX_OPS + 1];
  logic [99:0]  expected [MAX_WORDS + 1];
  int sample_count;
  int op_count;
  int word_count;

  // BOOKKEEPING
  int errors;
  int error_prints;
  bit trace;
  int checks;
  int word_index;
  int tile_words;
  int rises;
  int rise_tick [MAX_RISES];
  bit quiet;
  int tready_mode;
  int tready_percent;
  int axi_stall;
  bit write_busy;
  bit read_busy;
  logic [1:0] recorded_resp;
  bit reached_end;

  task automatic fail(input string message);
    errors++;
    if (errors <= error_prints) $display("ERROR  %0d (cycle %0d): %s", errors, tick - epoch, message);
  endtask

  task automatic pass(input string message);
    checks++;
    $display("ok     %s", message);
  endtask

  function automatic int now();
    return tick - epoch;
  endfunction

  // CLOCK GENERATION
  // Both clocks rise in the same time step, every second core edge.
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 8.51;
    core_clk = 1'b0;
    ctl_clk = 1'b0;
    tick = 0;
    forever begin
      #(period_ns / 2.0);
      tick = tick + 1;
      core_clk = 1'b1;
      ctl_clk = tick % 2 == 0;
      #(period_ns / 2.0);
      core_clk = 1'b0;
    end
  end

  // SAMPLE STREAM
  // A slot's sample comes 0 to 3 cycles after the slot, as its delay field says.
  always @(negedge core_clk) begin
    int relative;
    int slot;
    relative = tick - epoch;
    smp_valid <= 1'b0;
    if (epoch > 0 && relative >= 1) begin
      slot = (relative - 1) / 4;
      if (slot < sample_count && samples[slot + 1][48] && int'(samples[slot + 1][50:49]) == (relative - 1) % 4) begin
        smp_valid <= 1'b1;
        smp_data <= samples[slot + 1][47:0];
      end
    end
  end

  // TILE STREAM READY
  always @(negedge core_clk) begin
    case (tready_mode)
      0: tile_tready <= 1'b0;
      1: tile_tready <= 1'b1;
      default: tile_tready <= ($urandom % 100) < tready_percent;
    endcase
  end

  // TILE STREAM MONITOR
  logic        held_valid;
  logic [63:0] held_data;
  logic        held_last;
  logic [31:0] held_user;

  always @(posedge core_clk) begin
    logic [99:0] want;
    if (checks_on && core_rst_n) begin
      if (held_valid && (!tile_tvalid || tile_tdata !== held_data || tile_tlast !== held_last
                         || tile_tuser !== held_user))
        fail("tile word changed or withdrawn before it was accepted");
      if (quiet && tile_tvalid !== 1'b0) fail("tile_tvalid rose in a quiet phase");
      if (tile_tvalid === 1'b1 && tile_tready) begin
        if (word_index >= word_count) begin
          fail($sformatf("extra tile word %h user %0d last %b", tile_tdata, tile_tuser, tile_tlast));
        end else begin
          want = expected[word_index + 1];
          if ({want[96], want[95:64], want[63:0]} !== {tile_tlast, tile_tuser, tile_tdata})
            fail($sformatf("tile word %0d: expected %h user %0d last %b, seen %h user %0d last %b",
                           word_index, want[63:0], want[95:64], want[96], tile_tdata, tile_tuser,
                           tile_tlast));
          tile_words++;
          if (want[96]) begin
            pass($sformatf("tile of event %0d, %0d words, header %h", want[95:64], tile_words,
                           expected[word_index + 2 - tile_words][63:0]));
            tile_words = 0;
          end
        end
        word_index++;
      end
      held_valid <= tile_tvalid === 1'b1 && !tile_tready;
      held_data <= tile_tdata;
      held_last <= tile_tlast;
      held_user <= tile_tuser;
    end else begin
      held_valid <= 1'b0;
      if (checks_on && core_in_reset && tick > 0 && tile_tvalid !== 1'b0)
        fail("tile_tvalid high while core_rst_n is asserted");
    end
  end

  // INTERRUPT MONITOR
  logic irq_before;
  int ctl_reset_edges;

  always @(posedge ctl_clk) begin
    if (!checks_on) begin
      irq_before <= 1'b0;
    end else if (ctl_in_reset) begin
      ctl_reset_edges++;
      if (ctl_reset_edges > 2) begin
        if ({axil_awready, axil_wready, axil_arready, axil_bvalid, axil_rvalid} !== 5'b0)
          fail("AXI4-Lite ready or valid high during ctl_rst_n");
        if (ctl_irq !== 1'b0) fail("ctl_irq high during ctl_rst_n");
      end
      irq_before <= 1'b0;
    end else begin
      if (ctl_irq === 1'b1 && !irq_before && rises < MAX_RISES) begin
        rise_tick[rises] = now();
        if (trace) $display("note   ctl_irq rise %0d at %0d", rises, now());
        rises++;
      end
      irq_before <= ctl_irq === 1'b1;
    end
  end

  // AXI4-LITE MASTER
  task automatic stall_cycles(output int cycles);
    cycles = axi_stall > 0 ? $urandom % (axi_stall + 1) : 0;
  endtask

  task automatic write_channel(input logic [11:0] addr, input logic [31:0] data, input logic [3:0] strobe,
                               input int limit, output logic [1:0] resp, output bit ok);
    bit address_done;
    bit data_done;
    int waited;
    int delay;
    int lead;
    ok = 1'b0;
    address_done = 1'b0;
    data_done = 1'b0;
    lead = $urandom % 4;
    axil_awaddr = addr;
    axil_awprot = 3'($urandom);
    axil_wdata = data;
    axil_wstrb = strobe;
    axil_awvalid = lead != 2;
    axil_wvalid = lead != 3;
    waited = 0;
    while (!(address_done && data_done)) begin
      @(posedge ctl_clk);
      if (axil_awvalid && axil_awready === 1'b1) address_done = 1'b1;
      if (axil_wvalid && axil_wready === 1'b1) data_done = 1'b1;
      @(negedge core_clk);
      if (address_done) axil_awvalid = 1'b0;
      if (data_done) axil_wvalid = 1'b0;
      if (!address_done && !axil_awvalid) axil_awvalid = 1'b1;
      if (!data_done && !axil_wvalid) axil_wvalid = 1'b1;
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("write %h: address or data never accepted", addr));
        axil_awvalid = 1'b0;
        axil_wvalid = 1'b0;
        return;
      end
    end
    stall_cycles(delay);
    axil_bready = delay == 0;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axil_bvalid === 1'b1 && axil_bready) begin
        resp = axil_bresp;
        break;
      end
      @(negedge core_clk);
      if (delay > 0) delay--;
      axil_bready = delay == 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("write %h: BVALID not seen within %0d control cycles", addr, limit));
        axil_bready = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    axil_bready = 1'b0;
    ok = 1'b1;
  endtask

  task automatic read_channel(input logic [11:0] addr, output logic [31:0] data, output logic [1:0] resp,
                              output bit ok, input int limit = AXI_TIMEOUT);
    int waited;
    int delay;
    ok = 1'b0;
    axil_araddr = addr;
    axil_arprot = 3'($urandom);
    axil_arvalid = 1'b1;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axil_arready === 1'b1) break;
      @(negedge core_clk);
      waited++;
      if (waited > AXI_TIMEOUT) begin
        fail($sformatf("read %h: address never accepted", addr));
        axil_arvalid = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    axil_arvalid = 1'b0;
    stall_cycles(delay);
    axil_rready = delay == 0;
    waited = 0;
    forever begin
      @(posedge ctl_clk);
      if (axil_rvalid === 1'b1 && axil_rready) begin
        data = axil_rdata;
        resp = axil_rresp;
        break;
      end
      @(negedge core_clk);
      if (delay > 0) delay--;
      axil_rready = delay == 0;
      waited++;
      if (waited > limit) begin
        fail($sformatf("read %h: RVALID not seen within %0d control cycles", addr, limit));
        axil_rready = 1'b0;
        return;
      end
    end
    @(negedge core_clk);
    axil_rready = 1'b0;
    ok = 1'b1;
  endtask

  // OPERATIONS
  task automatic do_write(input logic [159:0] record);
    logic [11:0] addr;
    logic [31:0] data;
    logic [3:0] strobe;
    logic [1:0] want;
    logic [1:0] resp;
    int limit;
    bit ok;
    addr = record[115:104];
    data = record[103:72];
    strobe = record[4] ? record[43:40] : 4'hF;
    want = record[1:0];
    limit = record[39:8] != 0 ? int'(record[39:8]) : AXI_TIMEOUT;
    while (write_busy) @(negedge core_clk);
    write_busy = 1'b1;
    write_channel(addr, data, strobe, limit, resp, ok);
    write_busy = 1'b0;
    if (!ok) return;
    if (record[7]) begin
      recorded_resp = resp;
      pass($sformatf("write %h = %h answered %0d (either allowed, recorded)", addr, data, resp));
    end else if (resp !== want) begin
      fail($sformatf("write %h = %h strobe %h: response %0d, expected %0d", addr, data, strobe, resp, want));
    end else if (want != 0 || strobe != 4'hF || record[39:8] != 0) begin
      pass($sformatf("write %h = %h strobe %h response %0d", addr, data, strobe, resp));
    end
  endtask

  task automatic do_read(input logic [159:0] record);
    logic [11:0] addr;
    logic [31:0] want;
    logic [31:0] mask;
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    addr = record[115:104];
    want = record[71:40];
    mask = record[39:8];
    if (record[7] && recorded_resp != 2'b00) want = record[103:72];
    while (read_busy) @(negedge core_clk);
    read_busy = 1'b1;
    read_channel(addr, data, resp, ok, record[4] ? int'(record[103:72]) : AXI_TIMEOUT);
    read_busy = 1'b0;
    if (!ok) return;
    if (record[5]) begin
      if (resp == 2'b00 && (data & mask) !== (want & mask))
        fail($sformatf("read %h: %h, expected %h (mask %h)", addr, data, want, mask));
      else if (resp != 2'b00 && resp != 2'b10)
        fail($sformatf("read %h: response %0d", addr, resp));
      else
        pass($sformatf("read %h = %h response %0d (OKAY or SLVERR allowed)", addr, data, resp));
    end else if (resp !== record[1:0]) begin
      fail($sformatf("read %h: response %0d, expected %0d", addr, resp, record[1:0]));
    end else if ((data & mask) !== (want & mask)) begin
      fail($sformatf("read %h: %h, expected %h (mask %h)", addr, data, want, mask));
    end else begin
      pass($sformatf("read %h = %h", addr, data & mask));
    end
  endtask

  task automatic do_poll(input logic [159:0] record);
    logic [31:0] data;
    logic [1:0] resp;
    bit ok;
    int tries;
    tries = 0;
    forever begin
      read_channel(record[115:104], data, resp, ok);
      if (ok && resp == 2'b00 && (data & record[39:8]) == (record[71:40] & record[39:8])) break;
      tries++;
      if (tries >= int'(record[103:72])) begin
        fail($sformatf("poll %h: %h after %0d reads, waiting for %h (mask %h)", record[115:104], data,
                       tries, record[71:40], record[39:8]));
        return;
      end
    end
    pass($sformatf("poll %h reached %h after %0d reads", record[115:104], data & record[39:8], tries + 1));
  endtask

  task automatic do_same_cycle(input logic [159:0] record);
    logic [31:0] data;
    logic [1:0] read_resp;
    logic [1:0] write_resp;
    bit read_ok;
    bit write_ok;
    int saved;
    saved = axi_stall;
    axi_stall = 0;
    fork
      write_channel(record[115:104], record[103:72], 4'hF, AXI_TIMEOUT, write_resp, write_ok);
      read_channel(record[115:104], data, read_resp, read_ok);
    join
    axi_stall = saved;
    if (!read_ok || !write_ok) return;
    if (data !== record[71:40] || read_resp != 0 || write_resp != 0)
      fail($sformatf("read and write of %h together: read %h response %0d, write response %0d, expected %h",
                     record[115:104], data, read_resp, write_resp, record[71:40]));
    else
      pass($sformatf("read and write of %h together: read returned the old value %h", record[115:104], data));
  endtask

  // When the case says that a core reset cuts a tile, the tile must be partly received
  // as core_rst_n asserts, and its remaining words are never expected. Any other core
  // reset must come between tiles.
  task automatic cut_tile(input bit expect_cut);
    logic [99:0] want;
    int skipped;
    if (!expect_cut) begin
      if (tile_words > 0)
        fail($sformatf("core reset cut a tile after %0d words, expected it whole", tile_words));
    end else if (word_index >= word_count || !expected[word_index + 1][97] || tile_words == 0) begin
      fail($sformatf("core reset expected in the middle of a cut tile, seen after %0d words of a tile",
                     tile_words));
    end else begin
      skipped = 0;
      while (word_index < word_count && expected[word_index + 1][97]) begin
        want = expected[word_index + 1];
        word_index++;
        skipped++;
        if (want[96]) break;
      end
      pass($sformatf("tile of event %0d cut by core reset after %0d words, %0d left", want[95:64], tile_words,
                     skipped));
    end
    tile_words = 0;
  endtask

  task automatic core_reset(input int release_tick, input bit expect_cut);
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    cut_tile(expect_cut);
    fork
      begin
        while (now() < release_tick) @(negedge core_clk);
        core_rst_n = 1'b1;
        cc_origin = tick + 2;
        @(posedge core_clk);
        core_in_reset = 1'b0;
      end
    join_none
  endtask

  task automatic ctl_reset(input int release_tick);
    ctl_rst_n = 1'b0;
    ctl_in_reset = 1'b1;
    ctl_reset_edges = 0;
    fork
      begin
        while (now() < release_tick) @(negedge core_clk);
        ctl_rst_n = 1'b1;
        ctl_in_reset = 1'b0;
      end
    join_none
  endtask

  task automatic run_script();
    logic [159:0] record;
    logic [7:0] code;
    int at;
    for (int index = 1; index <= op_count; index++) begin
      record = script[index];
      code = record[159:152];
      at = int'(record[151:120]);
      if (record[151:120] != ASAP && code != OP_SYNC) begin
        if (now() > at)
          fail($sformatf("operation %0d (code %h) planned at %0d started late", index, code, at));
        while (now() < at) @(negedge core_clk);
      end
      case (code)
        OP_WRITE: begin
          if (record[6]) begin
            fork
              begin
                automatic logic [159:0] copy = record;
                do_write(copy);
              end
            join_none
          end else begin
            do_write(record);
          end
        end
        OP_READ: begin
          if (record[6]) begin
            fork
              begin
                automatic logic [159:0] copy = record;
                do_read(copy);
              end
            join_none
          end else begin
            do_read(record);
          end
        end
        OP_CORE_RESET: core_reset(int'(record[103:72]), record[0]);
        OP_CTL_RESET: ctl_reset(int'(record[103:72]));
        OP_TREADY: begin
          tready_mode = int'(record[103:72]);
          tready_percent = int'(record[71:40]);
        end
        OP_AXI_STALL: axi_stall = int'(record[103:72]);
        OP_IRQ: begin
          if (ctl_irq !== record[72]) fail($sformatf("ctl_irq is %b, expected %b", ctl_irq, record[72]));
          else pass($sformatf("ctl_irq is %b", ctl_irq));
        end
        OP_POLL: do_poll(record);
        OP_SAME_CYCLE: do_same_cycle(record);
        OP_FIGURE: begin
          int first;
          int last;
          real per_line;
          first = int'(record[71:40]);
          last = int'(record[39:8]);
          if (last >= rises || record[103:72] == 0) begin
            fail("cycles_per_line: not enough interrupt edges recorded");
          end else begin
            per_line = real'(rise_tick[last] - rise_tick[first]) / real'(record[103:72]);
            $display("FIGURE cycles_per_line %0.1f", per_line);
            if (per_line > 256.0) fail($sformatf("cycles_per_line %0.2f above 256", per_line));
            else pass($sformatf("cycles_per_line %0.2f over %0d lines", per_line, record[103:72]));
          end
        end
        OP_RISE: begin
          int number;
          number = int'(record[39:8]);
          if (number >= rises)
            fail($sformatf("ctl_irq rise %0d missing (expected in %0d..%0d)", number, record[71:40],
                           record[103:72]));
          else if (rise_tick[number] < int'(record[71:40]) || rise_tick[number] > int'(record[103:72]))
            fail($sformatf("ctl_irq rise %0d at %0d, outside the assumed line-end window %0d..%0d",
                           number, rise_tick[number], record[71:40], record[103:72]));
          else
            pass($sformatf("ctl_irq rise %0d at %0d", number, rise_tick[number]));
        end
        OP_RISES: begin
          if (rises != int'(record[103:72]))
            fail($sformatf("%0d ctl_irq rises, expected %0d", rises, record[103:72]));
          else pass($sformatf("%0d ctl_irq rises", rises));
        end
        OP_QUIET: quiet = record[72];
        OP_SYNC: begin
          while ((tick - cc_origin) % 256 != 0) @(negedge core_clk);
          epoch = tick;
          $display("note   epoch at core edge %0d", tick);
        end
        OP_END: begin
          reached_end = 1'b1;
          while (write_busy || read_busy) @(negedge core_clk);
        end
        default: fail($sformatf("unknown operation %h", code));
      endcase
    end
  endtask

  // WATCHDOG
  // The setup before the epoch must finish within SETUP_LIMIT cycles, and the run within
  // RUN_SLACK cycles after the planned end of its script.
  localparam int SETUP_LIMIT = 100_000;
  localparam int RUN_SLACK = 20_000;
  int planned_end;

  initial begin
    planned_end = 0;
    wait (op_count > 0);
    for (int index = 1; index <= op_count; index++)
      if (script[index][159:152] == OP_END) planned_end = int'(script[index][151:120]);
    forever begin
      @(posedge core_clk);
      if ((epoch == 0 && tick > SETUP_LIMIT) || (epoch > 0 && now() > planned_end + RUN_SLACK)) begin
        $display("ERROR  watchdog: the run did not end (cycle %0d, planned end %0d)", now(), planned_end);
        $display("BENCH FAIL");
        $error("watchdog");
        $finish;
      end
    end
  end

  // MAIN
  initial begin
    string path;
    errors = 0;
    checks = 0;
    word_index = 0;
    tile_words = 0;
    rises = 0;
    quiet = 1'b0;
    tready_mode = 1;
    tready_percent = 100;
    axi_stall = 0;
    write_busy = 1'b0;
    read_busy = 1'b0;
    recorded_resp = 2'b00;
    reached_end = 1'b0;
    epoch = 0;
    cc_origin = 0;
    checks_on = 1'b0;
    core_in_reset = 1'b1;
    ctl_in_reset = 1'b1;
    ctl_reset_edges = 0;
    held_valid = 1'b0;
    irq_before = 1'b0;
    // Both resets fall after time zero, so that asynchronous clears see an edge
    core_rst_n = 1'b1;
    ctl_rst_n = 1'b1;
    smp_valid = 1'b0;
    smp_data = 48'h0;
    tile_tready = 1'b1;
    axil_awvalid = 1'b0;
    axil_awaddr = 12'h0;
    axil_awprot = 3'h0;
    axil_wvalid = 1'b0;
    axil_wdata = 32'h0;
    axil_wstrb = 4'h0;
    axil_bready = 1'b0;
    axil_arvalid = 1'b0;
    axil_araddr = 12'h0;
    axil_arprot = 3'h0;
    axil_rready = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = 8'h0;
    op_count = 0;
    #1;
    core_rst_n = 1'b0;
    ctl_rst_n = 1'b0;
    if (!$value$plusargs("test=%s", test_name)) test_name = "workload";
    if (!$value$plusargs("errors=%d", error_prints)) error_prints = 20;
    trace = $test$plusargs("trace");
    foreach (samples[i]) samples[i] = '0;
    path = {`FDMD_CASES, test_name, ".samples.hex"};
    $readmemh(path, samples);
    path = {`FDMD_CASES, test_name, ".tiles.hex"};
    $readmemh(path, expected);
    path = {`FDMD_CASES, test_name, ".script.hex"};
    $readmemh(path, script);
    sample_count = int'(samples[0]);
    word_count = int'(expected[0]);
    $display("note   test %s: %0d sample slots, %0d operations, %0d tile words, period %0.3f ns",
             test_name, sample_count, int'(script[0]), word_count, period_ns);

    // Reset release: ctl_rst_n after core edge 20, core_rst_n after core edge 30.
    while (tick < 20) @(negedge core_clk);
    ctl_rst_n = 1'b1;
    ctl_in_reset = 1'b0;
    while (tick < 30) @(negedge core_clk);
    core_rst_n = 1'b1;
    cc_origin = tick + 2;
    @(posedge core_clk);
    core_in_reset = 1'b0;
    checks_on = 1'b1;
    @(negedge core_clk);
    op_count = int'(script[0]);

    run_script();

    if (!reached_end) fail($sformatf("the script of test %s did not load or has no end", test_name));
    if (word_index != word_count)
      fail($sformatf("%0d tile words received, %0d expected", word_index, word_count));
    else
      pass($sformatf("%0d tile words received", word_index));
    $display("note   %0d checks passed, %0d errors, run ended at cycle %0d", checks, errors, now());
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL");
      $error("%0d errors", errors);
    end
    $finish;
  end

endmodule
