`timescale 1ns / 1ps

module fdmd_check_tb;

  fdmd_tb bench ();

  localparam int GATES = 5;
  localparam int MACROS = 10;
  localparam int UNIT_CHECKS = 7;
  localparam logic [11:0] CTRL_ADDRESS = 12'h004;

  // REGISTRY
  logic gate_level [GATES];
  int   gate_probes [GATES];
  int   macro_probes [MACROS];
  int   unit_checks;

  function automatic bit contains(input string name, input string part);
    for (int position = 0; position + part.len() <= name.len(); position++)
      if (name.substr(position, position + part.len() - 1) == part) return 1'b1;
    return 1'b0;
  endfunction

  function automatic string gate_name(input int index);
    case (index)
      0: return "front";
      1: return "carrier";
      2: return "table";
      3: return "tile";
      default: return "readout";
    endcase
  endfunction

  initial begin
    for (int index = 0; index < GATES; index++) begin
      gate_level[index] = 1'b0;
      gate_probes[index] = 0;
    end
    for (int index = 0; index < MACROS; index++) macro_probes[index] = 0;
    unit_checks = 0;
  end

  // PRESENCE
  // Every netlist keeps the ten macros. The root gates are cells in the RTL and in the mutant
  // netlist, while the gate-level simulation models cells as logic and has none.
  initial begin
    int gates_found;
    bit all_macros;
    wait (bench.tick == 8);
    gates_found = 0;
    all_macros = 1'b1;
    for (int index = 0; index < GATES; index++) begin
      if (gate_probes[index] > 1) bench.fail($sformatf("%0d cells taken for the %s gate", gate_probes[index], gate_name(index)));
      if (gate_probes[index] > 0) gates_found++;
    end
    for (int index = 0; index < MACROS; index++) begin
      if (macro_probes[index] != 1) all_macros = 1'b0;
    end
    if (!all_macros) bench.fail("the SRAM probes did not find each of the ten macros once");
    if (gates_found != 0 && gates_found != GATES) bench.fail($sformatf("%0d of the five root gates found", gates_found));
    if (unit_checks != 0 && (unit_checks != UNIT_CHECKS || gates_found != GATES))
      bench.fail($sformatf("RTL hierarchy with %0d of %0d unit checks and %0d root gates", unit_checks, UNIT_CHECKS, gates_found));
    if (unit_checks != 0) $display("note   checks on the RTL: %0d root gates, %0d unit checks", gates_found, unit_checks);
    else $display("note   checks on a netlist: %0d root gates, no unit checks", gates_found);
  end

  // CONTROL PORT MODEL
  // Taken from the bench's own AXI4-Lite transfers, so that it holds for any netlist.
  logic [11:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  bit          ctrl_touched;         // a CTRL write was addressed since time zero
  bit          ctrl_in_flight;
  bit          acq_written;          // the last completed CTRL write set ACQ_EN
  int          acq_written_tick;
  int          table_writes;
  int          table_reads;
  int          table_quiet_tick;

  initial begin
    ctrl_touched = 1'b0;
    ctrl_in_flight = 1'b0;
    acq_written = 1'b0;
    acq_written_tick = 0;
    table_writes = 0;
    table_reads = 0;
    table_quiet_tick = 0;
  end

  always @(posedge bench.ctl_clk) begin
    if (!bench.ctl_rst_n) begin
      acq_written = 1'b0;
    end
    if (bench.axil_awvalid && bench.axil_awready === 1'b1) begin
      write_address = bench.axil_awaddr;
      if (bench.axil_awaddr[11:2] == CTRL_ADDRESS[11:2]) begin
        ctrl_touched = 1'b1;
        ctrl_in_flight = 1'b1;
      end
      if (bench.axil_awaddr[11] && bench.axil_awaddr[2]) table_writes++;
    end
    if (bench.axil_wvalid && bench.axil_wready === 1'b1) begin
      write_data = bench.axil_wdata;
      write_strobe = bench.axil_wstrb;
    end
    if (bench.axil_arvalid && bench.axil_arready === 1'b1 && bench.axil_araddr[11]) table_reads++;
    if (bench.axil_bvalid === 1'b1 && bench.axil_bready) begin
      if (write_address[11:2] == CTRL_ADDRESS[11:2]) begin
        ctrl_in_flight = 1'b0;
        if (bench.axil_bresp == 2'b00 && write_strobe == 4'hF) begin
          acq_written = write_data[0];
          acq_written_tick = bench.tick;
        end
      end
      if (write_address[11] && write_address[2] && table_writes > 0) begin
        table_writes--;
        table_quiet_tick = bench.tick;
      end
    end
    if (bench.axil_rvalid === 1'b1 && bench.axil_rready && table_reads > 0) begin
      table_reads--;
      table_quiet_tick = bench.tick;
    end
  end

  // CHN CONTENTS ON THE PINS
  // A value written back to CHN is x[f] of a sample set that the port delivered, or zero in a
  // flush, and x[f-1] is what the word held. Sets older than the last 16 have left the
  // channelizer.
  localparam int RECENT_SETS = 16;
  logic [47:0] recent [RECENT_SETS];
  int recent_count;
  logic [11:0] chn_stored [256];
  bit chn_known [256];

  initial begin
    recent_count = 0;
    for (int address = 0; address < 256; address++) chn_known[address] = 1'b0;
  end

  always @(negedge bench.core_clk) begin
    #(bench.period_ns / 4.0);
    if (bench.smp_valid) begin
      recent[recent_count % RECENT_SETS] = bench.smp_data;
      recent_count++;
    end
  end

  task automatic chn_write(input logic [7:0] address, input logic [31:0] word);
    bit delivered;
    delivered = word[11:0] == 12'd0;
    for (int set = 0; set < RECENT_SETS && set < recent_count; set++)
      if (recent[set][12*address[7:6] +: 12] == word[11:0]) delivered = 1'b1;
    if (!delivered)
      bench.fail($sformatf("CHN word %h written %h, whose x[f] is no sample of stream %0d among the last %0d sets", address,
                           word, address[7:6], RECENT_SETS));
    if (chn_known[address] && word[27:16] !== chn_stored[address])
      bench.fail($sformatf("CHN word %h written %h, while x[f-1] was %h", address, word, chn_stored[address]));
    chn_stored[address] = word[11:0];
    chn_known[address] = 1'b1;
  endtask

  // GATE RULES ON THE CELLS
  // Judged in the low phase of the core clock, on the enable that each gate latches for the
  // next edge. A sample taken at edge T that starts a run sets RUNNING at edge T+1, which the
  // carrier, table and tile gates must follow in the same cycle.
  localparam int START_SLOTS = 4;
  int start_tick [START_SLOTS];
  int start_count;

  initial begin
    start_count = 0;
    for (int slot = 0; slot < START_SLOTS; slot++) start_tick[slot] = -1;
  end

  always @(negedge bench.core_clk) begin
    bit in_reset;
    bit quiet;
    bit must_open;
    int now_tick;
    #(bench.period_ns / 4.0);
    now_tick = bench.tick;
    in_reset = !bench.core_rst_n || now_tick < bench.cc_origin;
    quiet = !in_reset && !ctrl_touched;

    if (gate_probes[0] == 1 && now_tick >= 1) begin
      if (in_reset) begin
        for (int index = 0; index < GATES; index++)
          if (gate_level[index] !== 1'b1) bench.fail($sformatf("%s gate closed while the core is in reset", gate_name(index)));
      end

      if (quiet) begin
        for (int index = 0; index < GATES; index++) begin
          if (index == 2 && (table_writes > 0 || table_reads > 0 || now_tick < table_quiet_tick + 4)) continue;
          if (gate_level[index] !== 1'b0)
            bench.fail($sformatf("%s gate open with acquisition never enabled and no table access", gate_name(index)));
        end
      end

      must_open = 1'b0;
      for (int slot = 0; slot < START_SLOTS; slot++) begin
        if (start_tick[slot] == now_tick) begin
          must_open = 1'b1;
          start_tick[slot] = -1;
        end
      end
      if (must_open && bench.core_rst_n) begin
        for (int index = 1; index < 4; index++)
          if (gate_level[index] !== 1'b1)
            bench.fail($sformatf("%s gate closed two cycles after a sample in a start slot with ACQ_EN set", gate_name(index)));
      end

      // The sample is taken at the next edge if it lies in a start slot (cycle_count 0 to 3) and
      // the core has seen ACQ_EN at 1 for at least two cycles.
      if (bench.smp_valid && !in_reset && now_tick >= bench.cc_origin + 2 && acq_written && !ctrl_in_flight
          && now_tick >= acq_written_tick + 4 && ((now_tick - bench.cc_origin) & 255) < 4) begin
        start_tick[start_count % START_SLOTS] = now_tick + 2;
        start_count++;
      end
    end
  end

endmodule

// GATE PROBE
module fdmd_gate_probe (
  input wire gate
);

  int index = -1;

  initial begin
    string name;
    string names [5];
    names = '{"u_cg_front", "u_cg_carrier", "u_cg_table", "u_cg_tile", "u_cg_readout"};
    name = $sformatf("%m");
    for (int candidate = 0; candidate < 5; candidate++)
      if (fdmd_check_tb.contains(name, names[candidate])) index = candidate;
    if (index >= 0) fdmd_check_tb.gate_probes[index]++;
  end

  always @(negedge fdmd_tb.core_clk) begin
    #(fdmd_tb.period_ns / 8.0);
    if (index >= 0) fdmd_check_tb.gate_level[index] = gate;
  end

endmodule

// SRAM PROBE
// Pins of one macro, judged at each rising edge of its clock on their values in the low phase
// before it. A selected port must either read or write, the write ports of the two-port
// macros never read and their read ports never write, and no macro is selected while the core
// is in reset. The words written to CHN go to the rule above.
module fdmd_sram_probe #(
  parameter bit TWO_PORT = 1'b0
) (
  input wire a_clk,
  input wire a_men,
  input wire a_wen,
  input wire a_ren,
  input wire [8:0] a_addr,
  input wire [63:0] a_din,
  input wire b_men,
  input wire b_wen,
  input wire b_ren
);

  int index = -1;
  string macro;
  logic [2:0] a_pins;
  logic [2:0] b_pins;
  logic [8:0] address;
  logic [63:0] word;
  bit in_reset;
  bit sampled = 1'b0;

  initial begin
    string name;
    string names [10];
    names = '{"u_chn", "u_fft1", "u_fft2", "u_tbl", "u_ta0", "u_ta1", "u_ta2", "u_tb0", "u_tb1", "u_tb2"};
    name = $sformatf("%m");
    for (int candidate = 0; candidate < 10; candidate++)
      if (fdmd_check_tb.contains(name, names[candidate])) index = candidate;
    if (index >= 0) begin
      macro = names[index];
      fdmd_check_tb.macro_probes[index]++;
    end
  end

  always @(negedge fdmd_tb.core_clk) begin
    #(fdmd_tb.period_ns / 4.0);
    a_pins = {a_men, a_wen, a_ren};
    b_pins = {b_men, b_wen, b_ren};
    address = a_addr;
    word = a_din;
    in_reset = !fdmd_tb.core_rst_n || fdmd_tb.tick < fdmd_tb.cc_origin;
    sampled = 1'b1;
  end

  always @(posedge a_clk) begin
    if (sampled) begin
      if (in_reset && (a_pins[2] !== 1'b0 || b_pins[2] !== 1'b0)) fdmd_tb.fail($sformatf("%s selected while the core is in reset", macro));
      if (!TWO_PORT && a_pins[2] === 1'b1 && a_pins[1:0] !== 2'b10 && a_pins[1:0] !== 2'b01)
        fdmd_tb.fail($sformatf("%s selected with write and read enables %b", macro, a_pins[1:0]));
      if (TWO_PORT && a_pins[2] === 1'b1 && a_pins[1:0] !== 2'b10)
        fdmd_tb.fail($sformatf("%s write port selected with write and read enables %b", macro, a_pins[1:0]));
      if (TWO_PORT && b_pins[2] === 1'b1 && b_pins[1:0] !== 2'b01)
        fdmd_tb.fail($sformatf("%s read port selected with write and read enables %b", macro, b_pins[1:0]));
      if (index == 0 && !in_reset && a_pins == 3'b110) fdmd_check_tb.chn_write(address[7:0], word[31:0]);
    end
  end

endmodule

// GATE TABLE
// The enables of the five root gates against the clock gating table, cycle by cycle. Each
// enable is a flop on the free core clock or follows unit state directly, so the model keeps
// the one- and two-cycle histories that the table's latency allows.
module fdmd_gate_checks;

  localparam int CARRIER_HOLD = 64;

  bit acq_1;                         // ACQ_EN as the core saw it one cycle back
  bit acq_2;
  int since_run;                     // cycles since RUNNING was last 1

  initial begin
    acq_1 = 1'b0;
    acq_2 = 1'b0;
    since_run = 1000;
    fdmd_check_tb.unit_checks++;
  end

  always @(negedge fdmd_tb.core_clk) begin
    bit in_reset;
    bit run;
    bit carrier;
    logic [4:0] expected;
    logic [4:0] seen;
    #(fdmd_tb.period_ns / 4.0);
    in_reset = !fdmd_tb.core_rst_n || fdmd_tb.tick < fdmd_tb.cc_origin;
    run = fdmd_smp_in.running;
    carrier = run || since_run <= CARRIER_HOLD;
    expected[0] = in_reset || acq_1 || acq_2 || run;
    expected[1] = in_reset || carrier;
    expected[2] = in_reset || carrier || (fdmd.u_carrier.tbl_request ^ fdmd.u_carrier.tbl_done);
    expected[3] = in_reset || carrier || fdmd.u_tile.tile_busy != 2'b00;
    expected[4] = in_reset || fdmd.u_tile.tile_busy != 2'b00;
    seen = {fdmd.u_cg_readout.u_cell.GATE, fdmd.u_cg_tile.u_cell.GATE, fdmd.u_cg_table.u_cell.GATE,
            fdmd.u_cg_carrier.u_cell.GATE, fdmd.u_cg_front.u_cell.GATE};
    if (fdmd_tb.tick >= 1) begin
      for (int index = 0; index < 5; index++)
        if (seen[index] !== expected[index])
          fdmd_tb.fail($sformatf("%s gate enable %b, the gating table gives %b", fdmd_check_tb.gate_name(index), seen[index],
                                 expected[index]));
    end

    if (in_reset) begin
      acq_1 = 1'b0;
      acq_2 = 1'b0;
      since_run = 1000;
    end else begin
      acq_2 = acq_1;
      acq_1 = fdmd_smp_in.acq_enable;
      since_run = run ? 1 : (since_run < 1000 ? since_run + 1 : since_run);
    end
  end

endmodule

// CHN
// Every value that enters the channelizer reads its word {s, b} at its second advance and
// writes back x[f] and x[f-1] at its fourth, as the filter's pipeline carries it.
module fdmd_chan_checks;

  typedef struct packed {
    logic [1:0]  stream;
    logic [5:0]  branch;
    logic [11:0] sample;
  } value_t;

  value_t stages [3];
  int entered;
  logic [11:0] stored [256];
  bit known [256];

  bit sampled_reset;
  bit sampled_valid;
  value_t sampled_value;
  logic [2:0] write_pins;
  logic [2:0] read_pins;
  logic [7:0] write_address;
  logic [31:0] write_word;
  logic [7:0] read_address;
  bit sampled = 1'b0;

  initial begin
    entered = 0;
    for (int address = 0; address < 256; address++) known[address] = 1'b0;
    fdmd_check_tb.unit_checks++;
  end

  always @(negedge fdmd_tb.core_clk) begin
    #(fdmd_tb.period_ns / 4.0);
    sampled_reset = !fdmd_chan.rst_n;
    sampled_valid = fdmd_chan.in_valid;
    sampled_value = {fdmd_chan.in_stream, fdmd_chan.in_branch, fdmd_chan.in_sample};
    write_pins = {fdmd_chan.u_chn.u_macro.A_MEN, fdmd_chan.u_chn.u_macro.A_WEN, fdmd_chan.u_chn.u_macro.A_REN};
    read_pins = {fdmd_chan.u_chn.u_macro.B_MEN, fdmd_chan.u_chn.u_macro.B_WEN, fdmd_chan.u_chn.u_macro.B_REN};
    write_address = fdmd_chan.u_chn.u_macro.A_ADDR;
    write_word = fdmd_chan.u_chn.u_macro.A_DIN;
    read_address = fdmd_chan.u_chn.u_macro.B_ADDR;
    sampled = 1'b1;
  end

  always @(posedge fdmd_chan.clk) begin
    bit read;
    bit write;
    logic [7:0] address;
    if (sampled && sampled_reset) begin
      entered = 0;
      if (write_pins[2] !== 1'b0 || read_pins[2] !== 1'b0) fdmd_tb.fail("CHN selected while the channelizer is in reset");
    end else if (sampled) begin
      read = sampled_valid && entered >= 1;
      write = sampled_valid && entered >= 3;
      if (read_pins !== {read, 1'b0, read}) fdmd_tb.fail($sformatf("CHN read port %b, the data flow %s", read_pins, read ? "reads" : "does not read"));
      if (write_pins !== {write, write, 1'b0}) fdmd_tb.fail($sformatf("CHN write port %b, the data flow %s", write_pins, write ? "writes" : "does not write"));
      if (read && read_address !== {stages[0].stream, stages[0].branch})
        fdmd_tb.fail($sformatf("CHN read of word %h for stream %0d branch %0d", read_address, stages[0].stream, stages[0].branch));
      if (write) begin
        address = {stages[2].stream, stages[2].branch};
        if (write_address !== address)
          fdmd_tb.fail($sformatf("CHN write of word %h for stream %0d branch %0d", write_address, stages[2].stream, stages[2].branch));
        if (write_word[11:0] !== stages[2].sample)
          fdmd_tb.fail($sformatf("CHN word %h written %h, x[f] was %h", address, write_word, stages[2].sample));
        if (known[address] && write_word[27:16] !== stored[address])
          fdmd_tb.fail($sformatf("CHN word %h written %h, x[f-1] was %h", address, write_word, stored[address]));
        stored[address] = write_word[11:0];
        known[address] = 1'b1;
      end
      if (sampled_valid) begin
        stages[2] = stages[1];
        stages[1] = stages[0];
        stages[0] = sampled_value;
        if (entered < 3) entered++;
      end
    end
  end

endmodule

// FFT1 AND FFT2
// Both delay lines read and write once for every value that the FFT takes.
module fdmd_fft_checks;

  bit sampled_reset;
  bit sampled_valid;
  logic [5:0] pins [2];
  bit sampled = 1'b0;

  initial fdmd_check_tb.unit_checks++;

  always @(negedge fdmd_tb.core_clk) begin
    #(fdmd_tb.period_ns / 4.0);
    sampled_reset = !fdmd_fft.rst_n;
    sampled_valid = fdmd_fft.in_valid;
    pins[0] = {fdmd_fft.u_fft1.u_macro.A_MEN, fdmd_fft.u_fft1.u_macro.A_WEN, fdmd_fft.u_fft1.u_macro.A_REN,
               fdmd_fft.u_fft1.u_macro.B_MEN, fdmd_fft.u_fft1.u_macro.B_WEN, fdmd_fft.u_fft1.u_macro.B_REN};
    pins[1] = {fdmd_fft.u_fft2.u_macro.A_MEN, fdmd_fft.u_fft2.u_macro.A_WEN, fdmd_fft.u_fft2.u_macro.A_REN,
               fdmd_fft.u_fft2.u_macro.B_MEN, fdmd_fft.u_fft2.u_macro.B_WEN, fdmd_fft.u_fft2.u_macro.B_REN};
    sampled = 1'b1;
  end

  always @(posedge fdmd_fft.clk) begin
    bit access;
    access = !sampled_reset && sampled_valid;
    for (int line = 0; line < 2; line++)
      if (sampled && pins[line] !== {access, access, 1'b0, access, 1'b0, access})
        fdmd_tb.fail($sformatf("FFT%0d ports %b, the data flow %s", line + 1, pins[line], access ? "takes a value" : "takes none"));
  end

endmodule

// TBL
// The carrier stage reads entry 4c + s for each pixel carrier of a line, one table edge after
// the value arrives, and firmware gets exactly one access for each request, in a cycle
// without a carrier read.
module fdmd_table_checks;

  bit sampled_reset;
  bit sampled_read;
  logic [7:0] sampled_entry;
  bit sampled_pending;
  bit sampled_write;
  logic [7:0] sampled_address;
  logic [63:0] sampled_data;
  bit sampled_clear;
  logic [2:0] pins;
  logic [7:0] pin_address;
  logic [63:0] pin_data;

  bit planned_read;
  logic [7:0] planned_entry;
  bit served;
  bit was_pending;
  bit excused;
  bit sampled = 1'b0;

  function automatic logic [4:0] reverse5(input logic [4:0] value);
    return {value[0], value[1], value[2], value[3], value[4]};
  endfunction

  initial begin
    planned_read = 1'b0;
    served = 1'b0;
    was_pending = 1'b0;
    excused = 1'b0;
    fdmd_check_tb.unit_checks++;
  end

  always @(negedge fdmd_tb.core_clk) begin
    logic [4:0] bin;
    logic [5:0] carrier;
    logic [6:0] offset;
    #(fdmd_tb.period_ns / 4.0);
    sampled_reset = !fdmd_carrier.rst_n;
    bin = reverse5(fdmd_carrier.in_position[5:1]);
    carrier = {bin, fdmd_carrier.in_position[0]};
    offset = {1'b0, carrier} - {1'b0, fdmd_carrier.first_carrier};
    sampled_read = fdmd_carrier.in_valid && fdmd_carrier.in_line && bin != 5'd0 && !offset[6]
                   && offset[5:0] < fdmd_carrier.pixel_count;
    sampled_entry = {carrier, fdmd_carrier.in_stream};
    sampled_pending = fdmd_carrier.tbl_request ^ fdmd_carrier.tbl_done;
    sampled_write = fdmd_carrier.tbl_write;
    sampled_address = fdmd_carrier.tbl_addr;
    sampled_data = fdmd_carrier.tbl_wdata;
    sampled_clear = !fdmd_carrier.clr_n || !fdmd_carrier.ctl_clr_n || !fdmd_carrier.rst_n;
    pins = {fdmd_carrier.u_tbl.u_macro.A_MEN, fdmd_carrier.u_tbl.u_macro.A_WEN, fdmd_carrier.u_tbl.u_macro.A_REN};
    pin_address = fdmd_carrier.u_tbl.u_macro.A_ADDR;
    pin_data = fdmd_carrier.u_tbl.u_macro.A_DIN;
    sampled = 1'b1;

    // A request ends with its done toggle. It may end without an access only under a reset.
    if (was_pending && !sampled_pending) begin
      if (!served && !excused) fdmd_tb.fail("firmware table access completed without a TBL access");
      served = 1'b0;
    end
    excused = sampled_clear;
    was_pending = sampled_pending;
  end

  always @(posedge fdmd_carrier.clk_table) begin
    if (sampled && sampled_reset) begin
      planned_read = 1'b0;
      served = 1'b0;
      if (pins[2] !== 1'b0) fdmd_tb.fail("TBL selected while the carrier stage is in reset");
    end else if (sampled) begin
      if (planned_read) begin
        if (pins !== 3'b101 || pin_address !== planned_entry)
          fdmd_tb.fail($sformatf("TBL pins %b address %h, the carrier stage reads entry %h", pins, pin_address, planned_entry));
      end else if (pins[2] === 1'b1) begin
        if (!sampled_pending || served)
          fdmd_tb.fail($sformatf("TBL selected (pins %b address %h) with no carrier read and no firmware request waiting", pins,
                                 pin_address));
        else if (pins[1:0] !== (sampled_write ? 2'b10 : 2'b01) || pin_address !== sampled_address
                 || (sampled_write && pin_data !== sampled_data))
          fdmd_tb.fail($sformatf("TBL pins %b address %h for a firmware %s of entry %h", pins, pin_address,
                                 sampled_write ? "write" : "read", sampled_address));
        served = 1'b1;
      end
      planned_read = sampled_read;
      planned_entry = sampled_entry;
    end
  end

endmodule

// TILE MACROS
// A stored pixel word goes to macro P mod 3 of the write tile, as a write, or as a read and a
// write three edges later when the row already holds lines. A readout read goes to macro
// P mod 3 of the tile in readout at word 16 r + P / 3.
module fdmd_tile_checks;

  localparam int AHEAD = 4;
  localparam logic [1:0] NONE = 2'd0;
  localparam logic [1:0] READ = 2'd1;
  localparam logic [1:0] WRITE = 2'd2;

  logic [1:0] plan [AHEAD][6];
  logic [8:0] read_word [AHEAD][6];
  bit check_word [AHEAD][6];

  bit sampled_reset;
  bit sampled_pixel;
  bit sampled_accumulate;
  logic [2:0] sampled_pixel_macro;
  bit sampled_read;
  logic [2:0] sampled_read_macro;
  logic [8:0] sampled_read_word;
  logic [2:0] pins [6];
  logic [8:0] addresses [6];
  bit sampled = 1'b0;

  function automatic string macro_name(input int macro);
    return $sformatf("T_%s%0d", macro < 3 ? "A" : "B", macro % 3);
  endfunction

  initial begin
    for (int ahead = 0; ahead < AHEAD; ahead++)
      for (int macro = 0; macro < 6; macro++) begin
        plan[ahead][macro] = NONE;
        check_word[ahead][macro] = 1'b0;
      end
    fdmd_check_tb.unit_checks++;
  end

  task automatic add(input int ahead, input logic [2:0] macro, input logic [1:0] access);
    if (plan[ahead][macro] != NONE) fdmd_tb.fail($sformatf("two accesses of %s planned for one edge", macro_name(macro)));
    plan[ahead][macro] = access;
  endtask

  always @(negedge fdmd_tb.core_clk) begin
    #(fdmd_tb.period_ns / 4.0);
    sampled_reset = !fdmd_tile.rst_n;
    sampled_pixel = fdmd_tile.color_valid && fdmd_tile.color == 2'd3 && fdmd_tile.store;
    sampled_accumulate = fdmd_tile.accumulate;
    sampled_pixel_macro = 3'(fdmd_tile.write_tile) * 3'd3 + 3'(fdmd_tile.pixel % 6'd3);
    sampled_read = fdmd_tile.rd_en;
    sampled_read_macro = 3'(fdmd_tile.rd_tile) * 3'd3 + 3'(fdmd_tile.rd_pixel % 6'd3);
    sampled_read_word = {fdmd_tile.rd_row, 4'(fdmd_tile.rd_pixel / 6'd3)};
    pins[0] = {fdmd_tile.u_ta0.u_macro.A_MEN, fdmd_tile.u_ta0.u_macro.A_WEN, fdmd_tile.u_ta0.u_macro.A_REN};
    pins[1] = {fdmd_tile.u_ta1.u_macro.A_MEN, fdmd_tile.u_ta1.u_macro.A_WEN, fdmd_tile.u_ta1.u_macro.A_REN};
    pins[2] = {fdmd_tile.u_ta2.u_macro.A_MEN, fdmd_tile.u_ta2.u_macro.A_WEN, fdmd_tile.u_ta2.u_macro.A_REN};
    pins[3] = {fdmd_tile.u_tb0.u_macro.A_MEN, fdmd_tile.u_tb0.u_macro.A_WEN, fdmd_tile.u_tb0.u_macro.A_REN};
    pins[4] = {fdmd_tile.u_tb1.u_macro.A_MEN, fdmd_tile.u_tb1.u_macro.A_WEN, fdmd_tile.u_tb1.u_macro.A_REN};
    pins[5] = {fdmd_tile.u_tb2.u_macro.A_MEN, fdmd_tile.u_tb2.u_macro.A_WEN, fdmd_tile.u_tb2.u_macro.A_REN};
    addresses[0] = fdmd_tile.u_ta0.u_macro.A_ADDR;
    addresses[1] = fdmd_tile.u_ta1.u_macro.A_ADDR;
    addresses[2] = fdmd_tile.u_ta2.u_macro.A_ADDR;
    addresses[3] = fdmd_tile.u_tb0.u_macro.A_ADDR;
    addresses[4] = fdmd_tile.u_tb1.u_macro.A_ADDR;
    addresses[5] = fdmd_tile.u_tb2.u_macro.A_ADDR;
    sampled = 1'b1;
  end

  always @(posedge fdmd_tile.clk) begin
    logic [2:0] expected;
    if (sampled && sampled_reset) begin
      for (int ahead = 0; ahead < AHEAD; ahead++)
        for (int macro = 0; macro < 6; macro++) begin
          plan[ahead][macro] = NONE;
          check_word[ahead][macro] = 1'b0;
        end
      for (int macro = 0; macro < 6; macro++)
        if (pins[macro][2] !== 1'b0) fdmd_tb.fail($sformatf("%s selected while the tile assembly is in reset", macro_name(macro)));
    end else if (sampled) begin
      for (int macro = 0; macro < 6; macro++) begin
        expected = plan[0][macro] == NONE ? 3'b000 : plan[0][macro] == READ ? 3'b101 : 3'b110;
        if (plan[0][macro] == NONE ? pins[macro][2] !== 1'b0 : pins[macro] !== expected)
          fdmd_tb.fail($sformatf("%s pins %b, the data flow gives %b", macro_name(macro), pins[macro], expected));
        else if (check_word[0][macro] && addresses[macro] !== read_word[0][macro])
          fdmd_tb.fail($sformatf("%s readout read of word %h, expected %h", macro_name(macro), addresses[macro],
                                 read_word[0][macro]));
      end
      for (int ahead = 0; ahead < AHEAD - 1; ahead++)
        for (int macro = 0; macro < 6; macro++) begin
          plan[ahead][macro] = plan[ahead + 1][macro];
          read_word[ahead][macro] = read_word[ahead + 1][macro];
          check_word[ahead][macro] = check_word[ahead + 1][macro];
        end
      for (int macro = 0; macro < 6; macro++) begin
        plan[AHEAD - 1][macro] = NONE;
        check_word[AHEAD - 1][macro] = 1'b0;
      end

      if (sampled_pixel) begin
        add(0, sampled_pixel_macro, sampled_accumulate ? READ : WRITE);
        if (sampled_accumulate) add(3, sampled_pixel_macro, WRITE);
      end
      if (sampled_read) begin
        add(0, sampled_read_macro, READ);
        read_word[0][sampled_read_macro] = sampled_read_word;
        check_word[0][sampled_read_macro] = 1'b1;
      end
    end
  end

endmodule

// READOUT RESET
// The core reset clears the readout's flops as soon as it asserts, before any clock edge.
module fdmd_readout_checks;

  initial fdmd_check_tb.unit_checks++;

  always @(negedge fdmd_tb.core_clk) begin
    logic [34:0] state;
    #(fdmd_tb.period_ns / 4.0);
    if (!fdmd_readout.rst_n) begin
      state = {fdmd_readout.active, fdmd_readout.rd_tile, fdmd_readout.header_pending, fdmd_readout.more,
               fdmd_readout.tile_release, fdmd_readout.rd_en, fdmd_readout.issue_head, fdmd_readout.issue_last,
               fdmd_readout.outstanding, fdmd_readout.flight_valid, fdmd_readout.flight_head, fdmd_readout.flight_last,
               fdmd_readout.write_pointer, fdmd_readout.read_pointer, fdmd_readout.buffer_count, fdmd_readout.tile_tvalid,
               fdmd_readout.tile_tlast};
      if (state !== '0) fdmd_tb.fail($sformatf("readout state %h while the core reset is asserted", state));
    end
  end

endmodule

// RUN END
// RUN_END is set at the first ctl_clk edge after the core edge at which running_mirror falls
// with core_rst_n_sync high, provided core_clr_n is high and IRQ_STATUS is out of reset at that
// edge, and it rises at no other edge. A fall that a core reset causes sets nothing. A clear
// in the set cycle leaves it set. The run_end case must reach a single-cycle low of RUNNING at
// both ctl_clk parities and a clear in the set cycle.
module fdmd_run_end_checks;

  bit sampled = 1'b0;
  bit running;
  bit core_running_free;             // core_rst_n_sync high before the core edge
  bit core_clear_n;
  bit control_reset;
  bit clear_written;
  bit set_term;
  bit status;

  bit pending;                       // run end waiting for its ctl_clk edge
  bit expect_set;
  bit judge;
  bit status_before;
  bit meeting;
  int meetings;
  int run_ends;
  int sets_checked;

  bit high_before;
  bit low_valid;
  bit low_at_control_edge;
  int low_cycles;
  int shortest;
  int lows;
  int short_at_edge;
  int short_between;

  initial begin
    pending = 1'b0;
    expect_set = 1'b0;
    judge = 1'b0;
    meeting = 1'b0;
    meetings = 0;
    run_ends = 0;
    sets_checked = 0;
    high_before = 1'b0;
    low_valid = 1'b0;
    shortest = 1 << 30;
    lows = 0;
    short_at_edge = 0;
    short_between = 0;
    fdmd_check_tb.unit_checks++;
  end

  always @(negedge fdmd_tb.core_clk) begin
    #(fdmd_tb.period_ns / 4.0);

    // Run ends at the core edge just passed
    if (sampled && running && !fdmd_csr.running_mirror && core_running_free) begin
      if (pending) fdmd_tb.fail("two run ends before one ctl_clk edge");
      pending = 1'b1;
      run_ends++;
    end

    running = fdmd_csr.running_mirror;
    core_running_free = fdmd_csr.core_rst_n;
    core_clear_n = fdmd_csr.core_clr_n;
    control_reset = !fdmd_csr.ctl_rst_n;
    clear_written = fdmd_csr.write_irq_status && fdmd_csr.write_data[3];
    set_term = fdmd_csr.run_end;
    status = fdmd_csr.irq_status[3];
    sampled = 1'b1;

    // Bit 3 after the ctl_clk edge just passed
    if (judge) begin
      if (meeting && status !== 1'b1) fdmd_tb.fail("RUN_END cleared in the cycle that sets it");
      if (expect_set && !control_reset) begin
        sets_checked++;
        if (status !== 1'b1) fdmd_tb.fail("RUN_END not set at the first ctl_clk edge after running_mirror fell");
      end
      if (!expect_set && !status_before && status === 1'b1)
        fdmd_tb.fail("RUN_END set at a ctl_clk edge that follows no run end");
      judge = 1'b0;
    end
  end

  // Low time of RUNNING between a flush end and the next start
  always @(posedge fdmd_tb.core_clk) begin
    if (sampled) begin
      if (!core_clear_n) begin
        low_valid = 1'b0;
        high_before = 1'b0;
      end else if (running) begin
        if (low_valid) begin
          lows++;
          if (low_cycles < shortest) shortest = low_cycles;
          if (low_cycles == 1 && low_at_control_edge) short_at_edge++;
          if (low_cycles == 1 && !low_at_control_edge) short_between++;
          if (low_cycles == 1 && fdmd_tb.trace && low_at_control_edge)
            $display("note   RUNNING low for one core cycle at %0d, across a ctl_clk edge", fdmd_tb.tick - fdmd_tb.epoch);
          if (low_cycles == 1 && fdmd_tb.trace && !low_at_control_edge)
            $display("note   RUNNING low for one core cycle at %0d, between ctl_clk edges", fdmd_tb.tick - fdmd_tb.epoch);
        end
        low_valid = 1'b0;
        high_before = 1'b1;
      end else begin
        if (high_before) begin
          low_valid = 1'b1;
          low_cycles = 0;
          low_at_control_edge = 1'b0;
        end
        high_before = 1'b0;
        low_cycles++;
        if (fdmd_tb.ctl_clk) low_at_control_edge = 1'b1;
      end
    end
  end

  // The set edge of each run end
  always @(posedge fdmd_tb.ctl_clk) begin
    if (sampled) begin
      status_before = status;
      meeting = set_term && clear_written && !control_reset;
      if (meeting) meetings++;
      expect_set = pending && core_clear_n && !control_reset;
      pending = 1'b0;
      judge = !control_reset;
    end
  end

  initial begin
    wait (fdmd_tb.planned_end > 0 && fdmd_tb.epoch > 0);
    while (fdmd_tb.tick - fdmd_tb.epoch < fdmd_tb.planned_end - 20) @(posedge fdmd_tb.core_clk);
    if (run_ends > 0)
      $display("note   %0d run ends, RUN_END checked at %0d set edges", run_ends, sets_checked);
    if (lows > 0)
      $display("note   RUNNING low for at least %0d core cycles between a flush end and the next start (%0d starts, %0d and %0d single cycles across and between ctl_clk edges)",
               shortest, lows, short_at_edge, short_between);
    if (fdmd_tb.test_name == "run_end" && (short_at_edge == 0 || short_between == 0 || meetings == 0))
      fdmd_tb.fail($sformatf("run_end: %0d and %0d single-cycle lows of RUNNING across and between ctl_clk edges, %0d clears of RUN_END in its set cycle",
                             short_at_edge, short_between, meetings));
  end

endmodule

// BINDINGS
// The checks are bound into module types, since the bench must not reach inside dut. The
// probes bind to the kit's cells and macros, which the mutant netlist keeps, and the unit
// checks to the RTL units, which no netlist has, so a netlist runs the probes alone.
bind sg13g2_slgcp_1 fdmd_gate_probe gate_probe (.gate(GATE));

bind RM_IHPSG13_2P_256x32_c2_bm_bist fdmd_sram_probe #(.TWO_PORT(1'b1)) sram_probe (
  .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR), .a_din (A_DIN), .b_men (B_MEN), .b_wen (B_WEN), .b_ren (B_REN));
bind RM_IHPSG13_2P_256x16_c2_bm_bist fdmd_sram_probe #(.TWO_PORT(1'b1)) sram_probe (
  .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR), .a_din (A_DIN), .b_men (B_MEN), .b_wen (B_WEN), .b_ren (B_REN));
bind RM_IHPSG13_1P_256x64_c2_bm_bist fdmd_sram_probe #(.TWO_PORT(1'b0)) sram_probe (
  .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR), .a_din (A_DIN), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0));
bind RM_IHPSG13_1P_512x64_c2_bm_bist fdmd_sram_probe #(.TWO_PORT(1'b0)) sram_probe (
  .a_clk (A_CLK), .a_men (A_MEN), .a_wen (A_WEN), .a_ren (A_REN), .a_addr (A_ADDR), .a_din (A_DIN), .b_men (1'b0), .b_wen (1'b0), .b_ren (1'b0));

bind fdmd_smp_in fdmd_gate_checks gate_checks ();
bind fdmd_chan fdmd_chan_checks chan_checks ();
bind fdmd_fft fdmd_fft_checks fft_checks ();
bind fdmd_carrier fdmd_table_checks table_checks ();
bind fdmd_tile fdmd_tile_checks tile_checks ();
bind fdmd_readout fdmd_readout_checks readout_checks ();
bind fdmd_csr fdmd_run_end_checks run_end_checks ();
