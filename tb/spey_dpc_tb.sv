// spey-dpc testbench
`timescale 1ns / 1ps

module spey_dpc_tb;

  // register map
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] SHIFT = 12'h008;
  localparam logic [11:0] INFO = 12'h00C;
  localparam logic [11:0] CELLS_OUT = 12'h010;
  localparam logic [11:0] SLABS_IN = 12'h014;
  localparam logic [11:0] FRAMING_ERRORS = 12'h018;
  localparam logic [11:0] SLOT_TIME = 12'h040;
  localparam logic [11:0] PAIR = 12'h100;

  // status bits
  localparam logic [31:0] IDLE = 32'h0000_0001;
  localparam logic [31:0] RUNNING = 32'h0000_0002;
  localparam logic [31:0] DSP_RESET = 32'h0000_0100;

  // stream geometry
  localparam int BEATS = 96;
  localparam int CELLS = 64;
  localparam int SLAB_BEATS = BEATS * CELLS;
  localparam int MAX_SLABS = 4;
  localparam int SLOTS = 12;
  localparam int PAIRS = 96;
  localparam int CONFIG_WORDS = 1 + SLOTS + PAIRS;
  localparam int LATENCY_LIMIT = 600;
  localparam int FIRST_BEAT_LATENCY = 170;
  localparam int TREADY_FALL_LIMIT = 8;
  localparam int DRAIN_DEADLINE = 10;
  localparam int MIRROR_WAIT = 20;
  localparam int COPY_CLEAR_CYCLES = 6;
  localparam int SHORT_RESETS = 6;
  localparam int MAX_ERRORS = 20;

  // input beat {tuser, tlast, tdata}
  localparam int IN_USER = 65;
  localparam int IN_LAST = 64;

  // ingress rates
  localparam int RATE_FULL = 0;
  localparam int RATE_QUARTER = 1;
  localparam int RATE_RANDOM = 2;

  localparam real FAB_PERIOD_NS = 2.0;

  // ports
  logic         clk_dsp;
  logic         clk_fab;
  logic         rst_dsp_n;
  logic         rst_fab_n;
  logic [63:0]  s_axis_tdata;
  logic         s_axis_tvalid;
  logic         s_axis_tlast;
  logic         s_axis_tuser;
  logic         s_axis_tready;
  logic [63:0]  m_axis_tdata;
  logic         m_axis_tvalid;
  logic         m_axis_tlast;
  logic [35:0]  m_axis_tuser;
  logic         m_axis_tready;
  logic         ahb_hsel;
  logic [11:0]  ahb_haddr;
  logic [1:0]   ahb_htrans;
  logic [2:0]   ahb_hsize;
  logic         ahb_hwrite;
  logic         ahb_hready;
  logic [31:0]  ahb_hwdata;
  logic [31:0]  ahb_hrdata;
  logic         ahb_hreadyout;
  logic         ahb_hresp;
  logic         scan_mode;
  logic         scan_en;
  logic [15:0]  scan_in;
  logic [15:0]  scan_out;

  spey_dpc dut (.*);

  // bench state
  string test_name;
  string cases_folder;
  int error_count;
  bit checks_on;
  real dsp_period_ns;
  real dsp_high_ns;
  real dsp_low_ns;
  int dsp_cycle;
  int watchdog_cycles;
  int lanes;
  int pace;

  // case vectors
  logic [31:0] case_config [CONFIG_WORDS];
  logic [67:0] case_input [MAX_SLABS * SLAB_BEATS];
  logic [103:0] case_expected [MAX_SLABS * SLAB_BEATS];
  logic [31:0] case_metrics [MAX_SLABS * CELLS * 12];

  // ingress driver
  logic [67:0] in_queue [$];
  int in_tags [$];
  int in_rate;
  int in_percent;
  bit in_abort;
  bit in_fire;
  bit in_reset_seen;
  bit ingress_closed;
  bit ingress_open;
  int in_pushed;
  int in_accepted;
  int in_slabs_whole;
  int in_wait_cycles;
  real in_slab_done_ns [$];

  // slabs delivered whole and not yet started at the egress
  int pending_slabs [$];
  int pending_cycles [$];

  // egress driver and monitor
  int out_percent;
  bit out_random;
  bit out_stall;
  bit out_stop_armed;
  bit out_stop_hit;
  int out_stop_slab;
  int out_stop_cell;
  int out_stop_beat;
  bit out_held;
  logic [100:0] out_held_beat;
  bit out_reset_seen;
  bit latency_check;
  bit latency_exact;
  bit mon_active;
  bit mon_final_cell;
  int mon_slab;
  int mon_cell;
  int mon_beat;
  int out_slabs_started;
  int out_slabs_done;
  int out_cells;
  int out_slab_first_cycle [$];
  int out_slab_last_cycle [$];
  real out_slab_first_ns [$];
  bit drain_armed;
  real drain_deadline_ns;

  // tdata mismatches summed per cell instead of reported per beat
  bit data_by_cell;
  int cell_data_errors;
  string cell_data_first;

  // register port
  typedef struct packed {
    logic        foreign;
    logic        select;
    logic [1:0]  trans;
    logic [2:0]  size;
    logic        write;
    logic [11:0] address;
    logic [31:0] data;
  } ahb_request_t;

  ahb_request_t ahb_requests [$];
  logic [31:0] ahb_read_data [$];
  bit ahb_read_error [$];
  bit ahb_release_fab_reset;
  bit ahb_release_dsp_reset;
  bit ahb_start;
  int framing_expected;

  // reporting
  function automatic string stamp();
    return $sformatf("[%0.3f ns]", $realtime);
  endfunction

  function automatic void note(input string message);
    $display("%s %s: %s", stamp(), test_name, message);
  endfunction

  function automatic void fail(input string message);
    error_count++;
    $display("%s %s: MISMATCH %s", stamp(), test_name, message);
    $display("BENCH FAIL");
    $error("%s", message);
    if (error_count >= MAX_ERRORS) begin
      $finish;
    end
  endfunction

  // initial state
  initial begin : start_state
    test_name = "bench";
    error_count = 0;
    checks_on = 0;
    dsp_cycle = 0;
    watchdog_cycles = 0;
    lanes = 12;
    pace = 1;
    rst_dsp_n = 1'b0;
    rst_fab_n = 1'b0;
    s_axis_tdata = '0;
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
    s_axis_tuser = 1'b0;
    m_axis_tready = 1'b0;
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hsize = 3'b010;
    ahb_hwrite = 1'b0;
    ahb_hwdata = '0;
    ahb_hready = 1'b1;
    scan_mode = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    in_rate = RATE_FULL;
    in_percent = 100;
    in_abort = 0;
    in_fire = 0;
    in_reset_seen = 0;
    ingress_closed = 0;
    ingress_open = 0;
    in_pushed = 0;
    in_accepted = 0;
    in_slabs_whole = 0;
    in_wait_cycles = 0;
    out_percent = 100;
    out_random = 0;
    out_stall = 0;
    out_stop_armed = 0;
    out_stop_hit = 0;
    out_stop_slab = 0;
    out_stop_cell = 0;
    out_stop_beat = 0;
    out_held = 0;
    out_held_beat = '0;
    out_reset_seen = 0;
    latency_check = 0;
    latency_exact = 0;
    mon_active = 0;
    mon_final_cell = 0;
    mon_slab = 0;
    mon_cell = 0;
    mon_beat = 0;
    out_slabs_started = 0;
    out_slabs_done = 0;
    out_cells = 0;
    drain_armed = 0;
    drain_deadline_ns = 0.0;
    data_by_cell = 0;
    cell_data_errors = 0;
    cell_data_first = "";
    ahb_release_fab_reset = 0;
    ahb_release_dsp_reset = 0;
    ahb_start = 0;
    framing_expected = 0;
  end

  // clocks
  initial begin : clocks
    clk_dsp = 1'b0;
    clk_fab = 1'b0;
    dsp_period_ns = 0.709;
    if (!$value$plusargs("period_ns=%f", dsp_period_ns)) begin
      dsp_period_ns = 0.709;
    end
    dsp_high_ns = $floor(dsp_period_ns * 500.0) / 1000.0;
    dsp_low_ns = dsp_period_ns - dsp_high_ns;
    fork
      forever begin
        #(dsp_low_ns) clk_dsp = 1'b1;
        #(dsp_high_ns) clk_dsp = 1'b0;
      end
      forever begin
        #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b1;
        #(FAB_PERIOD_NS / 2.0) clk_fab = 1'b0;
      end
    join_none
  end

  // cycle count and watchdog
  always @(posedge clk_dsp) begin
    dsp_cycle <= dsp_cycle + 1;
    if (watchdog_cycles > 0 && dsp_cycle >= watchdog_cycles) begin
      fail($sformatf("watchdog: no verdict after %0d clk_dsp cycles", dsp_cycle));
      $finish;
    end
  end

  // unknown register port outputs
  always @(negedge clk_fab) begin
    if (checks_on && (ahb_hreadyout !== 1'b0 && ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1)) begin
      fail($sformatf("ahb_hreadyout %b ahb_hresp %b after reset", ahb_hreadyout, ahb_hresp));
    end
  end

`ifdef INTERNAL_CHECKS
  // ---------------------------------------------------------------------------
  // internal checks
  // These read the RTL's own signals. A netlist keeps none of these names, and sign-off's
  // mutants run on a flattened copy without them, so only RTL runs that define
  // INTERNAL_CHECKS compile this part.

  localparam int PAIR_HOLD = 12;
  localparam int LANE_HOLD = 7;
  localparam int DECISION_HOLD = 9;

  // cycles since each unit's last work, and whether one was seen since the data path reset
  typedef enum int {PAIR_GATE, LANE_GATE, DECISION_GATE} unit_gate_t;
  int gate_since [3];
  bit gate_known [3];

  // rotation table fills and the entries written since each half was last emptied
  bit fill_active;
  bit fill_half;
  int fill_slot;
  logic [1:0][SLOTS-1:0] entries_written;
  bit clear_before;

  // data path resets that stopped a fill with a phase in flight
  int fill_resets;
  bit reset_before;

  initial begin
    gate_since = '{0, 0, 0};
    gate_known = '{0, 0, 0};
    fill_active = 0;
    fill_half = 0;
    fill_slot = 0;
    entries_written = '0;
    clear_before = 0;
    fill_resets = 0;
    reset_before = 0;
  end

  // Check one unit gate for a cycle. The hold after a data path reset is not judged, because the
  // reset opens the gate by itself and the hold that follows it is not specified.
  function automatic void check_gate(input unit_gate_t gate, input string unit, input int hold, input logic work,
                                     input logic clear, input logic enable);
    if (dut.dsp_reset === 1'b1) begin
      gate_known[gate] = 0;
    end
    if (work === 1'b1) begin
      gate_since[gate] = 0;
      gate_known[gate] = 1;
    end
    else if (gate_since[gate] <= hold) begin
      gate_since[gate]++;
    end
    if (work === 1'b1 || clear === 1'b1) begin
      if (enable !== 1'b1) begin
        fail($sformatf("%s gate enable %b in a cycle with work %b or clear %b", unit, enable, work, clear));
      end
    end
    else if (gate_known[gate]) begin
      if (gate_since[gate] <= hold && enable !== 1'b1) begin
        fail($sformatf("%s gate closed %0d cycles after the last work, expected open for %0d", unit, gate_since[gate], hold));
      end
      if (gate_since[gate] > hold && enable !== 1'b0) begin
        fail($sformatf("%s gate enable %b %0d cycles after the last work, expected closed after %0d", unit, enable,
                       gate_since[gate], hold));
      end
    end
  endfunction

  // Values are read between edges. Each cycle's values decide what the next edge does.
  always @(negedge clk_dsp) begin : unit_gates
    if (checks_on) begin
      check_gate(PAIR_GATE, "pair path", PAIR_HOLD, dut.pair_active, dut.clear, dut.u_pair_gate.enable);
      check_gate(LANE_GATE, "lanes", LANE_HOLD, dut.product_valid, dut.clear, dut.u_lane_gate.enable);
      check_gate(DECISION_GATE, "decision", DECISION_HOLD,
                 dut.metric_valid | dut.rotation_start | dut.rotation_active | dut.issue_valid, dut.clear,
                 dut.u_decision_gate.enable);
    end
  end

  // The rst_dsp run must reset the data path while a fill has a phase in flight.
  function automatic void check_fill_resets();
    if (test_name == "rst_dsp" && fill_resets == 0) begin
      fail("no data path reset fell inside a rotation fill with a phase in flight");
    end
  endfunction

  // Both halves are empty after a data path reset or a drain. A fill writes the twelve entries of
  // the half that its rotation start names, in slot order, and nothing else writes the table. The
  // correction reads a half only once all twelve entries have been written since it was emptied.
  always @(negedge clk_dsp) begin : rotation_halves
    bit write;
    int slot;
    if (checks_on) begin
      if (clear_before && (dut.u_decision_queue.half_ready !== 2'b00 || dut.u_decision_queue.half_used !== 2'b00)) begin
        fail($sformatf("rotation halves ready %b used %b after a data path reset or drain, expected empty",
                       dut.u_decision_queue.half_ready, dut.u_decision_queue.half_used));
      end

      // entry written at the coming edge
      write = dut.u_decision_gate.enable === 1'b1 && dut.u_rotation_table.rom_valid === 1'b1;
      slot = int'(dut.u_rotation_table.write_slot);
      if (write) begin
        if (!fill_active) begin
          fail($sformatf("rotation table entry %0d of half %b written outside a fill", slot, dut.u_rotation_table.half));
        end
        else if (dut.u_rotation_table.half !== fill_half || slot != fill_slot) begin
          fail($sformatf("rotation table writes entry %0d of half %b, expected entry %0d of half %b",
                         slot, dut.u_rotation_table.half, fill_slot, fill_half));
        end
        else begin
          entries_written[fill_half][slot] = 1'b1;
          fill_slot++;
          fill_active = fill_slot < SLOTS;
        end
      end

      // correction issue and newly ready halves
      if (dut.issue_valid === 1'b1 && entries_written[dut.issue_half] !== '1) begin
        fail($sformatf("correction issues from half %b with entries %012b written", dut.issue_half,
                       entries_written[dut.issue_half]));
      end
      for (int half = 0; half < 2; half++) begin
        if (dut.u_decision_queue.half_ready[half] === 1'b1 && entries_written[half] !== '1) begin
          fail($sformatf("rotation half %0d ready with entries %012b written", half, entries_written[half]));
        end
      end

      // data path reset that stops a fill
      if (dut.dsp_reset === 1'b1 && !reset_before && fill_active
          && (dut.u_rotation_table.phase_valid === 1'b1 || dut.u_rotation_table.rom_valid === 1'b1)) begin
        fill_resets++;
        note("data path reset during a rotation fill with a phase in flight");
      end
      reset_before = dut.dsp_reset === 1'b1;

      // fill started at the coming edge
      if (dut.clear === 1'b1) begin
        fill_active = 0;
        entries_written = '0;
      end
      else if (dut.rotation_start === 1'b1) begin
        if (fill_active) begin
          fail("rotation start during a fill");
        end
        fill_active = 1;
        fill_half = dut.rotation_half;
        fill_slot = 0;
        entries_written[fill_half] = '0;
      end
      clear_before = dut.clear === 1'b1;
    end
  end

  // cell between the holding register and the decision, and the events of the ties run that met one
  bit decide_busy;
  int decide_bin;
  bit decide_reset_before;
  bit drain_before;
  int tie_resets;
  int tie_drains;

  initial begin
    decide_busy = 0;
    decide_bin = 0;
    decide_reset_before = 0;
    drain_before = 0;
    tie_resets = 0;
    tie_drains = 0;
  end

  // A cell is tied when two or more folds share its largest metric.
  function automatic bit case_cell_tied(input int slab, input int cell_index);
    logic signed [31:0] best;
    int count;
    best = case_metrics[(slab * CELLS + cell_index) * 12];
    for (int fold = 1; fold < 12; fold++) begin
      if ($signed(case_metrics[(slab * CELLS + cell_index) * 12 + fold]) > best) begin
        best = case_metrics[(slab * CELLS + cell_index) * 12 + fold];
      end
    end
    count = 0;
    for (int fold = 0; fold < 12; fold++) begin
      if ($signed(case_metrics[(slab * CELLS + cell_index) * 12 + fold]) == best) begin
        count++;
      end
    end
    return count > 1;
  endfunction

  // The ties run must start a data path reset and a drain with a tied cell in the decide. The cell is
  // looked up in the slab at the egress, which is the only slab in the block at both events.
  always @(negedge clk_dsp) begin : decide_ties
    if (checks_on && test_name == "ties") begin
      if (dut.u_decide.held_valid === 1'b1) begin
        decide_busy = 1;
        decide_bin = int'(dut.u_decide.held_tag);
      end
      if (dut.dsp_reset === 1'b1 && !decide_reset_before && decide_busy && case_cell_tied(mon_slab, decide_bin)) begin
        tie_resets++;
        note($sformatf("data path reset with tied cell %0d in the decide, %0d cells in the decision queue", decide_bin,
                       dut.u_decision_queue.count));
      end
      if (dut.draining === 1'b1 && !drain_before && decide_busy && case_cell_tied(mon_slab, decide_bin)) begin
        tie_drains++;
        note($sformatf("drain with tied cell %0d in the decide, %0d cells in the decision queue", decide_bin,
                       dut.u_decision_queue.count));
      end
      decide_reset_before = dut.dsp_reset === 1'b1;
      drain_before = dut.draining === 1'b1;
      if (dut.dsp_reset === 1'b1 || dut.decision_valid === 1'b1) begin
        decide_busy = 0;
      end
    end
  end

  function automatic void check_tie_events();
    if (test_name == "ties" && tie_resets == 0) begin
      fail("no data path reset fell on a tied cell in the decide");
    end
    if (test_name == "ties" && tie_drains == 0) begin
      fail("no drain began with a tied cell in the decide");
    end
  endfunction
`endif

  // ---------------------------------------------------------------------------
  // ingress driver

  function automatic bit rate_allows();
    if (in_rate == RATE_QUARTER) begin
      return (dsp_cycle % 4) == 0;
    end
    if (in_rate == RATE_RANDOM) begin
      return $urandom_range(99) < in_percent;
    end
    return 1;
  endfunction

  always @(negedge clk_dsp) begin : ingress
    logic [67:0] beat;
    int tag;

    // drop what is queued
    if (in_abort) begin
      in_queue.delete();
      in_tags.delete();
      in_pushed = in_accepted;
      s_axis_tvalid = 1'b0;
      in_fire = 0;
      in_abort = 0;
    end

    if (!checks_on) begin
      s_axis_tvalid = 1'b0;
      in_fire = 0;
    end
    else if (rst_dsp_n !== 1'b1) begin
      // tready falls at the first edge in reset
      if (in_reset_seen && s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready is %b while rst_dsp_n is low", s_axis_tready));
      end
      in_reset_seen = 1;
      in_fire = 0;
      s_axis_tvalid = 1'b0;
    end
    else begin
      in_reset_seen = 0;
      if (s_axis_tready !== 1'b0 && s_axis_tready !== 1'b1) begin
        fail($sformatf("s_axis_tready is %b", s_axis_tready));
      end
      if (ingress_closed && s_axis_tready === 1'b1) begin
        fail("s_axis_tready is high while no enable is in effect");
      end
      if (ingress_open && s_axis_tready !== 1'b1) begin
        fail("s_axis_tready is low with an empty block and a free output");
      end

      // retire the beat taken at the last edge
      if (in_fire) begin
        beat = in_queue.pop_front();
        tag = in_tags.pop_front();
        in_accepted++;
        if (tag >= 0) begin
          pending_slabs.push_back(tag);
          pending_cycles.push_back(dsp_cycle);
          in_slabs_whole++;
          in_slab_done_ns.push_back($realtime);
        end
      end

      // offer the next beat, holding one not yet taken
      if (!(s_axis_tvalid && !in_fire)) begin
        s_axis_tvalid = 1'b0;
        if (in_queue.size() > 0 && rate_allows()) begin
          beat = in_queue[0];
          s_axis_tvalid = 1'b1;
          s_axis_tuser = beat[IN_USER];
          s_axis_tlast = beat[IN_LAST];
          s_axis_tdata = beat[63:0];
        end
      end

      in_fire = s_axis_tvalid && s_axis_tready === 1'b1;
      if (s_axis_tvalid && s_axis_tready !== 1'b1) begin
        in_wait_cycles++;
      end
    end
  end

  function automatic void queue_beat(input logic [67:0] beat, input int tag);
    in_queue.push_back(beat);
    in_tags.push_back(tag);
    in_pushed++;
  endfunction

  function automatic logic [67:0] input_beat(input int slab, input int index);
    return case_input[slab * SLAB_BEATS + index];
  endfunction

  function automatic void queue_range(input int slab, input int first, input int count);
    for (int index = first; index < first + count; index++) begin
      queue_beat(input_beat(slab, index), -1);
    end
  endfunction

  function automatic void queue_slab(input int slab);
    for (int index = 0; index < SLAB_BEATS; index++) begin
      queue_beat(input_beat(slab, index), index == SLAB_BEATS - 1 ? slab : -1);
    end
  endfunction

  // ---------------------------------------------------------------------------
  // egress driver and monitor

  function automatic string field_name(input int beat, input logic [63:0] difference);
    string name;
    name = "";
    for (int half = 0; half < 4; half++) begin
      if (difference[16 * half +: 16] != 0 && name == "") begin
        name = $sformatf("channel %0d %s", 2 * beat + half / 2, half % 2 ? "Q" : "I");
      end
    end
    return name;
  endfunction

  function automatic void compare_beat(input logic [100:0] seen);
    logic [103:0] expected;
    string where;
    expected = case_expected[mon_slab * SLAB_BEATS + mon_cell * BEATS + mon_beat];
    where = $sformatf("output slab %0d (case slab %0d) cell %0d beat %0d", out_slabs_started, mon_slab, mon_cell, mon_beat);
    if (mon_beat == 0) begin
      cell_data_errors = 0;
    end
    if (seen[63:0] !== expected[63:0]) begin
      if (!data_by_cell) begin
        fail($sformatf("%s: tdata %s expected %016h got %016h", where,
                       field_name(mon_beat, seen[63:0] ^ expected[63:0]), expected[63:0], seen[63:0]));
      end
      else begin
        if (cell_data_errors == 0) begin
          cell_data_first = $sformatf("beat %0d, %s expected %016h got %016h", mon_beat,
                                      field_name(mon_beat, seen[63:0] ^ expected[63:0]), expected[63:0], seen[63:0]);
        end
        cell_data_errors++;
      end
    end
    if (seen[64] !== expected[64]) begin
      fail($sformatf("%s: tlast expected %b got %b", where, expected[64], seen[64]));
    end
    if (seen[100:65] !== expected[100:65]) begin
      if (expected[64]) begin
        fail($sformatf("%s: tuser fold expected %0d got %0d, metric expected %0d got %0d", where,
                       $signed(expected[68:65]), $signed(seen[68:65]), $signed(expected[100:69]), $signed(seen[100:69])));
      end
      else begin
        fail($sformatf("%s: tuser expected %09h got %09h", where, expected[100:65], seen[100:65]));
      end
    end
    if (expected[64] && cell_data_errors > 0) begin
      fail($sformatf("output slab %0d (case slab %0d) cell %0d: tdata differs on %0d beats, first at %s", out_slabs_started,
                     mon_slab, mon_cell, cell_data_errors, cell_data_first));
      cell_data_errors = 0;
    end
  endfunction

  // A new beat is judged when it is first presented, and must then stay until taken.
  function automatic void present_beat(input logic [100:0] seen);
    int complete_cycle;
    if (seen[65] === 1'b1 && seen[64] === 1'b0) begin
      if (mon_active) begin
        fail($sformatf("output slab %0d (case slab %0d) restarted at cell %0d beat %0d", out_slabs_started, mon_slab, mon_cell, mon_beat));
      end
      if (pending_slabs.size() == 0) begin
        fail("start of range bin at the egress with no whole slab delivered");
        mon_active = 0;
        return;
      end
      mon_slab = pending_slabs.pop_front();
      complete_cycle = pending_cycles.pop_front();
      mon_active = 1;
      mon_final_cell = 0;
      mon_cell = 0;
      mon_beat = 0;
      out_slabs_started++;

      // A slab that finds no earlier slab in the block starts after a fixed latency.
      if (latency_exact && lanes == 12 && (out_slab_last_cycle.size() == 0 || out_slab_last_cycle[$] <= complete_cycle)
          && dsp_cycle - complete_cycle != FIRST_BEAT_LATENCY) begin
        fail($sformatf("output slab %0d starts %0d cycles after its last input beat, expected %0d", out_slabs_started,
                       dsp_cycle - complete_cycle, FIRST_BEAT_LATENCY));
      end

      // The bound runs from the later of the slab's completion and the end of the slab before it.
      if (out_slab_last_cycle.size() > 0 && out_slab_last_cycle[$] > complete_cycle) begin
        complete_cycle = out_slab_last_cycle[$];
      end
      if (latency_check && dsp_cycle + 1 - complete_cycle > LATENCY_LIMIT) begin
        fail($sformatf("output slab %0d starts %0d cycles after its slab was complete and the egress free", out_slabs_started,
                       dsp_cycle + 1 - complete_cycle));
      end
      note($sformatf("output slab %0d starts (case slab %0d)", out_slabs_started, mon_slab));
    end
    else if (!mon_active) begin
      fail($sformatf("egress beat with tuser %09h tlast %b outside a slab, where a start of range bin was due", seen[100:65], seen[64]));
      return;
    end
    compare_beat(seen);
  endfunction

  function automatic void take_beat();
    if (!mon_active) begin
      return;
    end
    if (mon_cell == 0 && mon_beat == 0) begin
      out_slab_first_cycle.push_back(dsp_cycle + 1);
      out_slab_first_ns.push_back($realtime);
    end
    mon_beat++;
    if (mon_beat == BEATS) begin
      mon_beat = 0;
      mon_cell++;
      out_cells++;
      if (mon_cell == CELLS) begin
        mon_active = 0;
        out_slabs_done++;
        out_slab_last_cycle.push_back(dsp_cycle + 1);
        note($sformatf("output slab %0d complete", out_slabs_started));
      end
      else if (mon_final_cell) begin
        mon_active = 0;
        note($sformatf("output slab %0d ends after cell %0d in the drain", out_slabs_started, mon_cell - 1));
      end
    end
  endfunction

  // At the drain deadline only a cell already presented may go on.
  function automatic void apply_drain();
    pending_slabs.delete();
    pending_cycles.delete();
    drain_armed = 0;
    if (mon_active) begin
      if (mon_beat > 0 || out_held) begin
        mon_final_cell = 1;
      end
      else begin
        mon_active = 0;
        note($sformatf("output slab %0d ends before cell %0d in the drain", out_slabs_started, mon_cell));
      end
    end
  endfunction

  always @(negedge clk_dsp) begin : egress
    logic [100:0] seen;
    seen = {m_axis_tuser, m_axis_tlast, m_axis_tdata};

    if (drain_armed && $realtime >= drain_deadline_ns) begin
      apply_drain();
    end

    if (!checks_on) begin
      m_axis_tready = 1'b0;
      out_held = 0;
    end
    else if (rst_dsp_n !== 1'b1) begin
      // tvalid falls at the first edge in reset
      if (out_reset_seen && m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b while rst_dsp_n is low", m_axis_tvalid));
      end
      out_reset_seen = 1;
      out_held = 0;
      m_axis_tready = 1'b1;
    end
    else begin
      out_reset_seen = 0;

      // presented beat
      if (out_held) begin
        if (m_axis_tvalid !== 1'b1) begin
          fail($sformatf("m_axis_tvalid fell without a handshake at output slab %0d cell %0d beat %0d", out_slabs_started, mon_cell, mon_beat));
        end
        else if (seen !== out_held_beat) begin
          fail($sformatf("egress beat changed while stalled at output slab %0d cell %0d beat %0d", out_slabs_started, mon_cell, mon_beat));
        end
      end
      else if (m_axis_tvalid === 1'b1) begin
        present_beat(seen);
      end
      else if (m_axis_tvalid !== 1'b0) begin
        fail($sformatf("m_axis_tvalid is %b", m_axis_tvalid));
      end

      // stall point
      if (out_stop_armed && mon_active && out_slabs_started == out_stop_slab && mon_cell == out_stop_cell && mon_beat == out_stop_beat
          && m_axis_tvalid === 1'b1) begin
        out_stall = 1;
        out_stop_armed = 0;
        out_stop_hit = 1;
      end

      // ready for the coming edge
      if (out_stall) begin
        m_axis_tready = 1'b0;
      end
      else if (out_random) begin
        m_axis_tready = $urandom_range(99) < out_percent;
      end
      else begin
        m_axis_tready = 1'b1;
      end

      // handshake at the coming edge
      if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
        take_beat();
        out_held = 0;
      end
      else begin
        out_held = m_axis_tvalid === 1'b1;
        out_held_beat = seen;
      end
    end
  end

  // ---------------------------------------------------------------------------
  // register port master

  function automatic void ahb_add(input logic write, input logic [11:0] address, input logic [31:0] data,
                                  input logic [2:0] size = 3'b010, input logic [1:0] trans = 2'b10, input logic select = 1'b1,
                                  input logic foreign = 1'b0);
    ahb_request_t request;
    request.foreign = foreign;
    request.select = select;
    request.trans = trans;
    request.size = size;
    request.write = write;
    request.address = address;
    request.data = data;
    ahb_requests.push_back(request);
  endfunction

  // One process runs the queued requests back to back, each address phase in the data phase of the one
  // before. Callers only hand over and wait, so the engine is not copied into every test.
  task automatic ahb_run();
    ahb_start = 1;
    wait (!ahb_start);
  endtask

  initial begin : ahb_server
    forever begin
      wait (ahb_start);
      ahb_serve();
      ahb_start = 0;
    end
  end

  task automatic ahb_serve();
    int total;
    int issued;
    int completed;
    bit address_valid;
    bit address_taken;
    bit data_valid;
    bit error_first;
    bit pair_write;
    bit waited;
    ahb_request_t address_request;
    ahb_request_t data_request;

    total = ahb_requests.size();
    issued = 0;
    completed = 0;
    address_valid = 0;
    address_taken = 0;
    data_valid = 0;
    error_first = 0;
    pair_write = 0;
    waited = 0;
    ahb_read_data.delete();
    ahb_read_error.delete();
    while (completed < total) begin
      @(negedge clk_fab);
      if (ahb_release_fab_reset) begin
        rst_fab_n = 1'b1;
        ahb_release_fab_reset = 0;
      end
      if (ahb_release_dsp_reset) begin
        rst_dsp_n = 1'b1;
        ahb_release_dsp_reset = 0;
      end

      // the address sampled at the last edge enters its data phase
      if (address_taken) begin
        data_request = address_request;
        pair_write = address_request.write && address_request.address >= PAIR && address_request.address < PAIR + 4 * PAIRS;
        data_valid = 1;
        address_valid = 0;
        ahb_hwdata = address_request.write ? address_request.data : 32'hA5C3_5A3C;
      end

      // Response of the data phase. A PAIR write may take one wait state, since its refusal depends on
      // HWDATA, which arrives only in the data phase.
      if (data_valid) begin
        if (ahb_hreadyout === 1'b0 && ahb_hresp === 1'b0 && pair_write && !waited) begin
          waited = 1;
        end
        else if (ahb_hreadyout !== 1'b1) begin
          if (ahb_hreadyout !== 1'b0 || ahb_hresp !== 1'b1) begin
            fail($sformatf("AHB %s 0x%03h: hreadyout %b with hresp %b, a wait state without ERROR", data_request.write ? "write" : "read",
                           data_request.address, ahb_hreadyout, ahb_hresp));
          end
          else if (error_first) begin
            fail($sformatf("AHB 0x%03h: ERROR response longer than two cycles", data_request.address));
          end
          error_first = 1;
        end
        else begin
          if (ahb_hresp === 1'b1 && !error_first) begin
            fail($sformatf("AHB 0x%03h: ERROR without its first cycle (hreadyout low)", data_request.address));
          end
          if (ahb_hresp !== 1'b1 && error_first) begin
            fail($sformatf("AHB 0x%03h: second cycle of ERROR shows hresp %b", data_request.address, ahb_hresp));
          end
          if (ahb_hresp !== 1'b0 && ahb_hresp !== 1'b1) begin
            fail($sformatf("AHB 0x%03h: hresp %b", data_request.address, ahb_hresp));
          end
          ahb_read_data.push_back(ahb_hrdata);
          ahb_read_error.push_back(ahb_hresp === 1'b1);
          error_first = 0;
          waited = 0;
          data_valid = 0;
          completed++;
        end
      end

      // Next address phase. Another slave's wait state can only stand where this slave has no data phase.
      if (!address_valid) begin
        if (issued < total && !(ahb_requests[issued].foreign && data_valid)) begin
          address_request = ahb_requests[issued];
          issued++;
          address_valid = 1;
          ahb_hsel = address_request.select;
          ahb_htrans = address_request.trans;
          ahb_hsize = address_request.size;
          ahb_hwrite = address_request.write;
          ahb_haddr = address_request.address;
        end
        else begin
          ahb_hsel = 1'b0;
          ahb_htrans = 2'b00;
          ahb_hwrite = 1'b0;
        end
      end

      // HREADY follows this slave, except in another slave's wait state, where the address is never taken
      ahb_hready = ahb_hreadyout & ~(address_valid & address_request.foreign);
      address_taken = address_valid && ahb_hready === 1'b1;
      if (address_valid && address_request.foreign) begin
        address_valid = 0;
        ahb_read_data.push_back('0);
        ahb_read_error.push_back(0);
        completed++;
      end
    end
    ahb_requests.delete();
  endtask

  // test sequences
  // Kept in a class so that each task is compiled once and called, not copied into every caller.
  class sequences;

    function string register_name(input logic [11:0] address);
      if (address >= PAIR && address < PAIR + 4 * PAIRS) begin
        return $sformatf("PAIR[%0d]", (address - PAIR) / 4);
      end
      if (address >= SLOT_TIME && address < SLOT_TIME + 4 * SLOTS) begin
        return $sformatf("SLOT_TIME[%0d]", (address - SLOT_TIME) / 4);
      end
      case (address)
        CTRL: return "CTRL";
        STATUS: return "STATUS";
        SHIFT: return "SHIFT";
        INFO: return "INFO";
        CELLS_OUT: return "CELLS_OUT";
        SLABS_IN: return "SLABS_IN";
        FRAMING_ERRORS: return "FRAMING_ERRORS";
        default: return $sformatf("0x%03h", address);
      endcase
    endfunction

    function void check_response(input int index, input string what, input bit expect_error);
      if (ahb_read_error[index] != expect_error) begin
        fail($sformatf("%s: expected %s, got %s", what, expect_error ? "ERROR" : "OKAY", ahb_read_error[index] ? "ERROR" : "OKAY"));
      end
    endfunction

    task ahb_write(input logic [11:0] address, input logic [31:0] data, input bit expect_error = 0);
      ahb_add(1'b1, address, data);
      ahb_run();
      check_response(0, $sformatf("write %s = 0x%08h", register_name(address), data), expect_error);
    endtask

    task ahb_read(input logic [11:0] address, output logic [31:0] data, input bit expect_error = 0);
      ahb_add(1'b0, address, '0);
      ahb_run();
      check_response(0, $sformatf("read %s", register_name(address)), expect_error);
      data = ahb_read_data[0];
    endtask

    task expect_register(input logic [11:0] address, input logic [31:0] expected);
      logic [31:0] data;
      ahb_read(address, data);
      if (data !== expected) begin
        fail($sformatf("%s reads 0x%08h, expected 0x%08h", register_name(address), data, expected));
      end
    endtask

    task wait_status(input logic [31:0] mask, input logic [31:0] value, input int tries, input string what);
      logic [31:0] data;
      int count;
      count = 0;
      data = '0;
      do begin
        ahb_read(STATUS, data);
        count++;
      end while ((data & mask) !== value && count < tries);
      if ((data & mask) !== value) begin
        fail($sformatf("STATUS reads 0x%08h after %0d reads, waiting for %s", data, count, what));
      end
    endtask

    // ---------------------------------------------------------------------------
    // sequencing

    task dsp_sync();
      @(posedge clk_dsp);
      #(dsp_period_ns / 4.0);
    endtask

    task dsp_wait(input int cycles);
      repeat (cycles) begin
        @(posedge clk_dsp);
      end
      #(dsp_period_ns / 4.0);
    endtask

    task fab_wait(input int cycles);
      repeat (cycles) begin
        @(negedge clk_fab);
      end
    endtask

    task wait_input_done(input int limit);
      int count;
      limit = limit * pace;
      count = 0;
      dsp_sync();
      while ((in_queue.size() > 0 || s_axis_tvalid) && count < limit) begin
        dsp_sync();
        count++;
      end
      if (in_queue.size() > 0 || s_axis_tvalid) begin
        fail($sformatf("ingress still holds %0d beats after %0d cycles", in_queue.size(), limit));
      end
    endtask

    task wait_accepted(input int beats, input int limit);
      int count;
      limit = limit * pace;
      count = 0;
      dsp_sync();
      while (in_accepted < beats && count < limit) begin
        dsp_sync();
        count++;
      end
      if (in_accepted < beats) begin
        fail($sformatf("ingress took %0d of %0d beats in %0d cycles", in_accepted, beats, limit));
      end
    endtask

    task wait_output_slabs(input int slabs, input int limit);
      int count;
      limit = limit * pace;
      count = 0;
      dsp_sync();
      while ((out_slabs_done < slabs || mon_active) && count < limit) begin
        dsp_sync();
        count++;
      end
      if (out_slabs_done < slabs || mon_active) begin
        fail($sformatf("egress completed %0d of %0d slabs in %0d cycles (at cell %0d beat %0d)", out_slabs_done, slabs, limit, mon_cell, mon_beat));
      end
    endtask

    task wait_out_position(input int slab, input int cell_index, input int limit);
      int count;
      limit = limit * pace;
      count = 0;
      dsp_sync();
      while (!(out_slabs_started > slab || out_slabs_started == slab && mon_active && mon_cell >= cell_index) && count < limit) begin
        dsp_sync();
        count++;
      end
      if (count >= limit) begin
        fail($sformatf("egress did not reach output slab %0d cell %0d in %0d cycles", slab, cell_index, limit));
      end
    endtask

    task stop_output_at(input int slab, input int cell_index, input int beat, input int limit);
      int count;
      limit = limit * pace;
      dsp_sync();
      out_stop_slab = slab;
      out_stop_cell = cell_index;
      out_stop_beat = beat;
      out_stop_hit = 0;
      out_stop_armed = 1;
      count = 0;
      while (!out_stop_hit && count < limit) begin
        dsp_sync();
        count++;
      end
      if (!out_stop_hit) begin
        fail($sformatf("egress did not present output slab %0d cell %0d beat %0d in %0d cycles", slab, cell_index, beat, limit));
      end
    endtask

    task abort_input();
      dsp_sync();
      in_abort = 1;
      dsp_wait(2);
    endtask

    // Counters are copied continuously, so they are read after the copy has caught up.
    task check_counters(input string when);
      logic [31:0] data;
      fab_wait(MIRROR_WAIT);
      ahb_add(1'b0, CELLS_OUT, '0);
      ahb_add(1'b0, SLABS_IN, '0);
      ahb_add(1'b0, FRAMING_ERRORS, '0);
      ahb_run();
      for (int index = 0; index < 3; index++) begin
        check_response(index, $sformatf("counter read %0d", index), 0);
      end
      if (ahb_read_data[0] !== out_cells) begin
        fail($sformatf("%s: CELLS_OUT reads %0d, expected %0d", when, ahb_read_data[0], out_cells));
      end
      if (ahb_read_data[1] !== in_slabs_whole) begin
        fail($sformatf("%s: SLABS_IN reads %0d, expected %0d", when, ahb_read_data[1], in_slabs_whole));
      end
      if (ahb_read_data[2] !== framing_expected) begin
        fail($sformatf("%s: FRAMING_ERRORS reads %0d, expected %0d", when, ahb_read_data[2], framing_expected));
      end
      note($sformatf("%s: counters %0d cells out, %0d slabs in, %0d framing errors", when, ahb_read_data[0], ahb_read_data[1], ahb_read_data[2]));
    endtask

    // ---------------------------------------------------------------------------
    // case vectors, reset and configuration

    task load_case(input string name, input int slabs);
      string folder;
      folder = {cases_folder, name, "/"};
      for (int index = 0; index < CONFIG_WORDS; index++) begin
        case_config[index] = '1;
      end
      for (int index = 0; index < MAX_SLABS * SLAB_BEATS; index++) begin
        case_input[index] = '1;
        case_expected[index] = '1;
      end
      for (int index = 0; index < MAX_SLABS * CELLS * 12; index++) begin
        case_metrics[index] = '1;
      end
      $readmemh({folder, "config.hex"}, case_config);
      $readmemh({folder, "input.hex"}, case_input);
      $readmemh({folder, "expected.hex"}, case_expected);
      $readmemh({folder, "metrics.hex"}, case_metrics);

      // check the sizes through the fill left behind
      if (case_config[0] > 31 || case_config[CONFIG_WORDS - 1] === '1) begin
        fail($sformatf("case %s: config.hex is missing or short", name));
      end
      if (case_input[slabs * SLAB_BEATS - 1] === '1 || case_expected[slabs * SLAB_BEATS - 1] === '1
          || case_metrics[slabs * CELLS * 12 - 1] === '1) begin
        fail($sformatf("case %s: vectors hold fewer than %0d slabs", name, slabs));
      end
      if (slabs < MAX_SLABS && (case_input[slabs * SLAB_BEATS] !== '1 || case_expected[slabs * SLAB_BEATS] !== '1)) begin
        fail($sformatf("case %s: vectors hold more than %0d slabs", name, slabs));
      end
      note($sformatf("case %s: %0d slabs, SHIFT %0d", name, slabs, case_config[0]));
    endtask

    // Resets start low. The register port reset is released on a clk_fab edge, the data path reset between edges.
    task power_up(input bit fab_first);
      rst_dsp_n = 1'b0;
      rst_fab_n = 1'b0;
      fab_wait(8);
      if (fab_first) begin
        rst_fab_n = 1'b1;
        fab_wait(6);
        dsp_sync();
        rst_dsp_n = 1'b1;
      end
      else begin
        dsp_sync();
        rst_dsp_n = 1'b1;
        fab_wait(6);
        rst_fab_n = 1'b1;
      end
      fab_wait(2);
      checks_on = 1;
      ingress_closed = 1;
      note("out of reset");
    endtask

    task check_info();
      logic [31:0] data;
      ahb_read(INFO, data);
      lanes = data[7:0];
      if (data[31:8] !== 24'h000C60 || !(lanes inside {3, 4, 6, 12})) begin
        fail($sformatf("INFO reads 0x%08h, expected 0x000C60 with LANES 3, 4, 6 or 12", data));
        lanes = 12;
      end

      // Fewer lanes take proportionally longer for each cell, so every limit stretches with them.
      pace = 12 / lanes;
      watchdog_cycles = watchdog_cycles * pace;
    endtask

    task check_config(input logic [31:0] shift);
      ahb_add(1'b0, SHIFT, '0);
      for (int slot = 0; slot < SLOTS; slot++) begin
        ahb_add(1'b0, SLOT_TIME + 12'(4 * slot), '0);
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        ahb_add(1'b0, PAIR + 12'(4 * pair), '0);
      end
      ahb_run();
      if (ahb_read_data[0] !== shift) begin
        fail($sformatf("SHIFT reads 0x%08h, expected 0x%08h", ahb_read_data[0], shift));
      end
      for (int index = 1; index < CONFIG_WORDS; index++) begin
        check_response(index, $sformatf("configuration read %0d", index), 0);
        if (ahb_read_data[index] !== case_config[index]) begin
          fail($sformatf("%s reads 0x%08h, expected 0x%08h", index <= SLOTS ? $sformatf("SLOT_TIME[%0d]", index - 1)
                         : $sformatf("PAIR[%0d]", index - 1 - SLOTS), ahb_read_data[index], case_config[index]));
        end
      end
    endtask

    task configure();
      wait_status(IDLE | RUNNING, IDLE, 50, "IDLE before configuration");
      ahb_add(1'b1, SHIFT, case_config[0]);
      for (int index = 1; index < CONFIG_WORDS; index++) begin
        ahb_add(1'b1, index <= SLOTS ? SLOT_TIME + 12'(4 * (index - 1)) : PAIR + 12'(4 * (index - 1 - SLOTS)), case_config[index]);
      end
      ahb_run();
      for (int index = 0; index < CONFIG_WORDS; index++) begin
        check_response(index, $sformatf("configuration write %0d", index), 0);
      end
      check_config(case_config[0]);
    endtask

    // The ingress may open as soon as the enable reaches the data path.
    task enable();
      ingress_closed = 0;
      ahb_write(CTRL, 32'h1);
      wait_status(RUNNING | IDLE, RUNNING, 50, "RUNNING after enable");
    endtask

    // The disable write ends at a clk_fab edge, from which tready has eight cycles to fall.
    task disable_and_check();
      ahb_add(1'b1, CTRL, 32'h0);
      ahb_run();
      check_response(0, "write CTRL = 0", 0);
      @(posedge clk_fab);
      arm_drain();
      check_tready_falls("disable");
    endtask

    function void arm_drain();
      drain_deadline_ns = $realtime + DRAIN_DEADLINE * dsp_period_ns;
      drain_armed = 1;
    endfunction

    task check_tready_falls(input string what);
      repeat (TREADY_FALL_LIMIT) begin
        @(posedge clk_dsp);
      end
      @(negedge clk_dsp);
      if (s_axis_tready !== 1'b0) begin
        fail($sformatf("s_axis_tready still high %0d clk_dsp cycles after the %s", TREADY_FALL_LIMIT, what));
      end
      ingress_closed = 1;
    endtask

    task start_test(input string name, input string vectors, input int slabs, input int watchdog);
      test_name = name;
      watchdog_cycles = watchdog;
      latency_check = 1;
      note($sformatf("clk_dsp %0.3f ns, clk_fab %0.3f ns", dsp_period_ns, FAB_PERIOD_NS));
      load_case(vectors, slabs);
      power_up(0);
      check_info();
      configure();
    endtask

    task finish_test();
      dsp_wait(4);
      if (in_queue.size() != 0) begin
        fail($sformatf("%0d input beats never taken", in_queue.size()));
      end
      if (pending_slabs.size() != 0) begin
        fail($sformatf("%0d whole slabs never came out", pending_slabs.size()));
      end
      if (mon_active) begin
        fail($sformatf("output slab %0d stopped at cell %0d beat %0d", out_slabs_started, mon_cell, mon_beat));
      end
`ifdef INTERNAL_CHECKS
      check_fill_resets();
      check_tie_events();
`endif
      note($sformatf("%0d errors", error_count));
      if (error_count == 0) begin
        $display("BENCH PASS");
      end
      else begin
        $display("BENCH FAIL");
      end
      $finish;
    endtask

    // ---------------------------------------------------------------------------
    // tests

    // Full rate over four slabs: throughput after the first slab, and a steady window for power.
    task test_workload();
      real cycles_per_cell;
      real limit;
      start_test("workload", "workload", 4, 60000);
      latency_exact = 1;
      $display("FIGURE lanes %0d", lanes);
      enable();
      for (int slab = 0; slab < 4; slab++) begin
        queue_slab(slab);
      end
      wait_input_done(4 * SLAB_BEATS + 2000);
      wait_output_slabs(4, 2 * SLAB_BEATS + 4000);

      // slabs 2 to 4 at the egress hold three hand-overs
      cycles_per_cell = real'(out_slab_last_cycle[3] - out_slab_first_cycle[1] + 1) / (3.0 * CELLS);
      limit = 1.01 * BEATS * 12.0 / lanes;
      note($sformatf("ingress waited %0d cycles", in_wait_cycles));
      if (lanes == 12 && in_wait_cycles != 0) begin
        fail($sformatf("ingress waited %0d cycles with a free output at 12 lanes", in_wait_cycles));
      end
      $display("FIGURE cycles_per_cell %0.2f", cycles_per_cell);
      if (cycles_per_cell > limit) begin
        fail($sformatf("%0.2f cycles per cell at the egress, over %0.2f", cycles_per_cell, limit));
      end
      $display("FIGURE power_from_ns %0.1f", out_slab_first_ns[1]);
      $display("FIGURE power_to_ns %0.1f", in_slab_done_ns[3]);
      check_counters("after four slabs");
      wait_status(RUNNING | IDLE, RUNNING, 4, "RUNNING");
      disable_and_check();
      wait_status(RUNNING | IDLE, IDLE, 50, "IDLE after the disable");
      finish_test();
    endtask

    // Stream stopped with the configuration held, after one slab has passed.
    task test_idle();
      real from_ns;
      start_test("idle", "workload", 4, 30000);
      enable();
      queue_slab(0);
      wait_output_slabs(1, SLAB_BEATS * 2 + 4000);
      dsp_wait(200);
      ingress_open = 1;
      from_ns = $realtime;
      dsp_wait(3000);
      ingress_open = 0;
      $display("FIGURE power_from_ns %0.1f", from_ns);
      $display("FIGURE power_to_ns %0.1f", $realtime);
      if (out_slabs_started != 1) begin
        fail($sformatf("%0d slabs came out, expected 1", out_slabs_started));
      end
      check_counters("idle");
      wait_status(RUNNING | IDLE, RUNNING, 4, "RUNNING while idle");
      finish_test();
    endtask

    // Input valid one beat in four. The window holds one slab in and the previous slab processed.
    task test_quarter();
      start_test("quarter", "workload", 4, 80000);
      enable();
      in_rate = RATE_QUARTER;
      queue_slab(0);
      queue_slab(1);
      wait_input_done(2 * 4 * SLAB_BEATS + 2000);
      wait_output_slabs(2, SLAB_BEATS * 2 + 4000);
      if (lanes == 12 && in_wait_cycles != 0) begin
        fail($sformatf("ingress waited %0d cycles at a quarter rate", in_wait_cycles));
      end
      $display("FIGURE power_from_ns %0.1f", in_slab_done_ns[0]);
      $display("FIGURE power_to_ns %0.1f", in_slab_done_ns[1]);
      check_counters("quarter rate");
      finish_test();
    endtask

    // Random backpressure on both streams, long stalls that reach the ingress and one across a hand-over.
    task test_stalls();
      int stalled;
      int count;
      start_test("stalls", "stalls", 2, 90000);
      latency_check = 0;
      enable();
      in_rate = RATE_RANDOM;
      in_percent = 90;
      out_random = 1;
      out_percent = 85;
      queue_slab(0);
      queue_slab(1);
      queue_slab(0);

      // hold the egress until the third slab waits for released cells
      wait_out_position(1, 2, 20000);
      dsp_sync();
      out_stall = 1;
      stalled = in_wait_cycles;
      note("egress held in output slab 1 cell 2");
      count = 0;
      while (in_wait_cycles - stalled < 300 && count < 12000 * pace) begin
        dsp_sync();
        count++;
      end
      if (in_wait_cycles - stalled < 300) begin
        fail("a held egress never stopped the ingress");
      end
      note($sformatf("ingress stopped by the held egress at beat %0d", in_accepted));
      out_stall = 0;

      // hold across the hand-over from output slab 1 to 2
      stop_output_at(1, 63, 50, 20000);
      note("egress held in output slab 1 cell 63");
      dsp_wait(600);
      out_stall = 0;
      stop_output_at(2, 0, 0, 5000);
      note("egress held on the first beat of output slab 2");
      dsp_wait(300);
      out_stall = 0;

      wait_input_done(40000);
      wait_output_slabs(3, 40000);
      note($sformatf("ingress waited %0d cycles", in_wait_cycles));
      check_counters("after stalls");
      finish_test();
    endtask

    // Reset the data path between clk_dsp edges. The receiver drops the cell it had not completed and
    // every slab not yet started, and the counts start again from 0.
    task reset_data_path();
      in_abort = 1;
      pending_slabs.delete();
      pending_cycles.delete();
      mon_active = 0;
      mon_final_cell = 0;
      rst_dsp_n = 1'b0;
      note("rst_dsp_n low");
      dsp_wait(2);
      wait_status(DSP_RESET, DSP_RESET, 8, "DSP_RESET while rst_dsp_n is low");
      dsp_wait(20);
      out_cells = 0;
      in_slabs_whole = 0;
    endtask

    // Release the reset between clk_dsp edges. A beat queued before the release must wait in the first cycle.
    task release_data_path();
      dsp_sync();
      rst_dsp_n = 1'b1;
      note("rst_dsp_n high");
      @(negedge clk_dsp);
      #(dsp_period_ns / 8.0);
      if (s_axis_tvalid !== 1'b1 || s_axis_tready !== 1'b0) begin
        fail($sformatf("first cycle after rst_dsp_n rises: tvalid %b tready %b, expected a waiting beat", s_axis_tvalid, s_axis_tready));
      end

      // sticky status and cleared counters
      wait_status(DSP_RESET | RUNNING, DSP_RESET | RUNNING, 50, "RUNNING with DSP_RESET kept");
      check_counters("after rst_dsp_n");
      ahb_add(1'b1, STATUS, DSP_RESET);
      ahb_add(1'b0, STATUS, '0);
      ahb_run();
      check_response(0, "write STATUS.DSP_RESET = 1", 0);
      if ((ahb_read_data[1] & DSP_RESET) !== 0) begin
        fail($sformatf("STATUS reads 0x%08h after DSP_RESET was cleared", ahb_read_data[1]));
      end
      expect_register(CTRL, 32'h1);
    endtask

    // Data path reset alone in mid-traffic.
    task test_rst_dsp();
      logic [31:0] data;
      start_test("rst_dsp", "stalls", 2, 60000);
      enable();
      queue_slab(0);
      queue_slab(1);
      wait_out_position(1, 20, 20000);

      // reset between clk_dsp edges
      // The wait puts the reset inside a rotation table fill, while a phase is still in flight, so
      // that the reset has to stop a fill.
      dsp_wait(75);
      reset_data_path();

      // offer a start of range bin in the first cycle after the release
      queue_slab(1);
      queue_slab(0);
      release_data_path();

      wait_input_done(3 * SLAB_BEATS);
      wait_output_slabs(2, SLAB_BEATS + 4000);
      check_counters("after traffic resumed");
      finish_test();
    endtask

    // Register port reset alone in mid-traffic acts as a disable, and the tables survive it.
    task test_rst_fab();
      logic [31:0] data;
      start_test("rst_fab", "stalls", 2, 60000);
      enable();
      queue_slab(0);
      queue_slab(1);
      wait_out_position(1, 12, 20000);

      // synchronous reset, taken at the next clk_fab edge
      @(negedge clk_fab);
      rst_fab_n = 1'b0;
      @(posedge clk_fab);
      arm_drain();
      note("rst_fab_n low");
      fork
        check_tready_falls("rst_fab_n");
        abort_input();
      join

      // no transfer is accepted in reset, and the port reads OKAY with zero data
      ahb_add(1'b1, PAIR + 12'(4 * 5), 32'h0000_0101);
      ahb_add(1'b1, CTRL, 32'h1);
      ahb_add(1'b0, SLOT_TIME + 12'(4 * 5), '0);
      ahb_run();
      for (int index = 0; index < 3; index++) begin
        check_response(index, "transfer while rst_fab_n is low", 0);
      end
      for (int cycle = 0; cycle < 4; cycle++) begin
        @(negedge clk_fab);
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0 || ahb_hrdata !== '0) begin
          fail($sformatf("in rst_fab_n: hreadyout %b hresp %b hrdata 0x%08h", ahb_hreadyout, ahb_hresp, ahb_hrdata));
        end
      end
      if (ahb_read_data[2] !== '0) begin
        fail($sformatf("read in rst_fab_n returned 0x%08h", ahb_read_data[2]));
      end

      // transfers in the first cycle after the release
      ahb_release_fab_reset = 1;
      ahb_add(1'b0, SLOT_TIME + 12'(4 * 5), '0);
      ahb_add(1'b0, PAIR + 12'(4 * 5), '0);
      ahb_add(1'b0, CTRL, '0);
      ahb_add(1'b0, SHIFT, '0);
      ahb_add(1'b0, SLABS_IN, '0);
      ahb_run();
      note("rst_fab_n high");
      for (int index = 0; index < 5; index++) begin
        check_response(index, "read after rst_fab_n", 0);
      end
      if (ahb_read_data[4] !== 32'h0 && ahb_read_data[4] !== in_slabs_whole) begin
        fail($sformatf("SLABS_IN reads 0x%08h after rst_fab_n, expected the cleared copy or %0d", ahb_read_data[4], in_slabs_whole));
      end
      if (ahb_read_data[0] !== case_config[1 + 5]) begin
        fail($sformatf("first cycle after rst_fab_n: SLOT_TIME[5] reads 0x%08h, expected 0x%08h", ahb_read_data[0], case_config[1 + 5]));
      end
      if (ahb_read_data[1] !== case_config[1 + SLOTS + 5]) begin
        fail($sformatf("PAIR[5] reads 0x%08h, expected 0x%08h (written in reset?)", ahb_read_data[1], case_config[1 + SLOTS + 5]));
      end
      if (ahb_read_data[2] !== '0 || ahb_read_data[3] !== '0) begin
        fail($sformatf("CTRL 0x%08h and SHIFT 0x%08h after rst_fab_n, expected 0", ahb_read_data[2], ahb_read_data[3]));
      end

      // counter copies refilled within 16 cycles
      fab_wait(MIRROR_WAIT - 8);
      expect_register(SLABS_IN, in_slabs_whole);
      ahb_read(STATUS, data);
      if ((data & DSP_RESET) !== '0) begin
        fail($sformatf("STATUS reads 0x%08h after rst_fab_n, expected DSP_RESET clear", data));
      end
      check_config('0);

      // SHIFT alone is written again
      wait_status(IDLE | RUNNING, IDLE, 50, "IDLE after rst_fab_n");
      if (mon_active) begin
        fail("drain did not end the output slab");
      end
      ahb_write(SHIFT, case_config[0]);
      check_config(case_config[0]);
      enable();
      queue_slab(1);
      queue_slab(0);
      wait_input_done(3 * SLAB_BEATS);
      wait_output_slabs(out_slabs_done + 2, SLAB_BEATS + 4000);
      check_counters("after rst_fab_n");
      finish_test();
    endtask

    // Disable with the egress held mid-cell, then with cell 63 presented and the next slab loaded.
    task test_disable();
      int loaded;
      start_test("disable", "stalls", 2, 90000);
      latency_check = 0;
      enable();
      queue_slab(0);
      queue_slab(1);

      // held egress in mid-cell
      stop_output_at(1, 5, 40, 20000);
      dsp_wait(50);
      disable_and_check();
      abort_input();
      note("disabled with the egress held at cell 5 beat 40");

      // drain cannot end while the presented cell is held
      wait_status(IDLE | RUNNING, 32'h0, 4, "neither IDLE nor RUNNING in the drain");
      ahb_write(SHIFT, 32'h1B, 1);
      expect_register(SHIFT, case_config[0]);

      // quick re-enable during the drain
      ahb_write(CTRL, 32'h1);
      fab_wait(40);
      wait_status(IDLE | RUNNING, 32'h0, 4, "no enable in effect before the drain ends");
      ahb_write(SLOT_TIME, 32'h1234, 1);
      dsp_sync();
      ingress_closed = 0;
      out_stall = 0;
      wait_status(RUNNING | IDLE, RUNNING, 50, "RUNNING after the drain");
      if (mon_active) begin
        fail("the held cell did not complete");
      end

      // cell 63 presented and held while the next slab is loaded behind it
      queue_slab(1);
      queue_slab(0);
      loaded = in_pushed;
      queue_range(1, 0, 1000);
      stop_output_at(2, 63, 0, 30000);
      note("egress held on cell 63");
      wait_accepted(loaded, 10000);
      dsp_wait(700);
      disable_and_check();
      abort_input();
      ahb_write(CTRL, 32'h1);
      dsp_wait(100);
      dsp_sync();
      ingress_closed = 0;
      out_stall = 0;
      wait_status(RUNNING | IDLE, RUNNING, 50, "RUNNING after the second drain");
      if (mon_active) begin
        fail("cell 63 did not complete");
      end

      // the next two slabs must read their own banks
      queue_slab(0);
      queue_slab(1);
      wait_input_done(3 * SLAB_BEATS);
      wait_output_slabs(out_slabs_done + 2, SLAB_BEATS + 4000);
      if (out_slabs_started != 4) begin
        fail($sformatf("%0d slabs started at the egress, expected 4", out_slabs_started));
      end
      check_counters("after disables");
      finish_test();
    endtask

    // Misplaced tlast and tuser: each counted once, the slab dropped, later slabs whole.
    task check_framing(input int errors, input int beat, input string what);
      wait_accepted(beat + 1, 20000);
      framing_expected = errors;
      fab_wait(MIRROR_WAIT);
      expect_register(FRAMING_ERRORS, errors);
      note($sformatf("%s counted", what));
    endtask

    task test_framing();
      logic [67:0] beat;
      int position;
      int stalled;
      int count;
      start_test("framing", "stalls", 2, 80000);
      enable();

      // unlocked beats are dropped without an error
      queue_range(1, 2000, 300);
      wait_input_done(1000);
      check_framing(0, in_pushed - 1, "beats before a start of range bin");

      // tuser in mid-cell of slab 0 starts slab 1
      queue_range(0, 0, 1000);
      position = in_pushed;
      queue_slab(1);
      check_framing(1, position, "tuser in mid-slab");

      // tuser missing after a whole slab
      position = in_pushed;
      beat = input_beat(0, 0);
      beat[IN_USER] = 1'b0;
      queue_beat(beat, -1);
      queue_range(0, 1, 199);
      check_framing(2, position, "tuser missing");

      // tlast early on cell 2 beat 50
      queue_range(0, 0, 2 * BEATS + 50);
      position = in_pushed;
      beat = input_beat(0, 2 * BEATS + 50);
      beat[IN_LAST] = 1'b1;
      queue_beat(beat, -1);
      queue_range(0, 2 * BEATS + 51, 300);
      check_framing(3, position, "tlast early");

      // tlast missing on cell 10
      queue_range(1, 0, 10 * BEATS + 95);
      position = in_pushed;
      beat = input_beat(1, 10 * BEATS + 95);
      beat[IN_LAST] = 1'b0;
      queue_beat(beat, -1);
      queue_range(1, 11 * BEATS, 240);
      check_framing(4, position, "tlast missing");

      // tlast one beat late on cell 3
      queue_range(0, 0, 3 * BEATS + 95);
      position = in_pushed;
      beat = input_beat(0, 3 * BEATS + 95);
      beat[IN_LAST] = 1'b0;
      queue_beat(beat, -1);
      beat[IN_LAST] = 1'b1;
      queue_beat(beat, -1);
      queue_range(0, 4 * BEATS, 120);
      check_framing(5, position, "tlast late");

      // tuser on the first beat of cell 5 starts slab 0
      queue_range(1, 0, 5 * BEATS);
      position = in_pushed;
      queue_slab(0);
      check_framing(6, position, "tuser at a cell boundary");

      // a clean slab, then one dropped in the bank that a held egress still reads
      latency_check = 0;
      queue_slab(1);
      stop_output_at(2, 20, 0, 20000);
      note("egress held in output slab 2 cell 20");
      queue_range(0, 0, 5 * BEATS + 10);
      position = in_pushed;
      beat = input_beat(0, 5 * BEATS + 10);
      beat[IN_LAST] = 1'b1;
      queue_beat(beat, -1);
      queue_range(0, 5 * BEATS + 11, 100);
      queue_slab(1);
      check_framing(7, position, "tlast early behind a held egress");

      // the whole slab behind must wait for the held cells
      stalled = in_wait_cycles;
      count = 0;
      while (in_wait_cycles - stalled < 200 && count < 20000 * pace) begin
        dsp_sync();
        count++;
      end
      if (in_wait_cycles - stalled < 200) begin
        fail("the ingress never waited for cells held at the egress");
      end
      note($sformatf("ingress waits at beat %0d", in_accepted));
      out_stall = 0;
      wait_input_done(3 * SLAB_BEATS);
      wait_output_slabs(4, 2 * SLAB_BEATS + 4000);
      if (out_slabs_started != 4) begin
        fail($sformatf("%0d slabs came out, expected 4", out_slabs_started));
      end
      check_counters("after framing errors");
      finish_test();
    endtask

    // A one-cycle rst_fab_n at several phases of the counter handshake. Each release starts reads of the
    // copy in its first cycle, and the copy must stay cleared until a handshake after the reset returns.
    task check_short_fab_resets(input logic [31:0] count);
      for (int trial = 0; trial < SHORT_RESETS; trial++) begin
        fab_wait(MIRROR_WAIT + trial);
        rst_fab_n = 1'b0;
        ahb_release_fab_reset = 1;
        repeat (COPY_CLEAR_CYCLES) begin
          ahb_add(1'b0, FRAMING_ERRORS, '0);
        end
        ahb_run();
        for (int index = 0; index < COPY_CLEAR_CYCLES; index++) begin
          check_response(index, "FRAMING_ERRORS read after a one-cycle rst_fab_n", 0);
          if (ahb_read_data[index] !== '0) begin
            fail($sformatf("FRAMING_ERRORS reads 0x%08h in cycle %0d after one-cycle rst_fab_n %0d, expected the cleared copy",
                           ahb_read_data[index], index + 1, trial));
          end
        end
      end
      fab_wait(MIRROR_WAIT);
      expect_register(FRAMING_ERRORS, count);
      note($sformatf("%0d one-cycle register port resets", SHORT_RESETS));
    endtask

    // The register port holds the data path reset through the second clk_fab edge after rst_dsp_n rises.
    // The release falls on a clk_fab falling edge, in the address phase of the first transfer.
    task check_dsp_reset_release();
      dsp_sync();
      rst_dsp_n = 1'b0;
      fab_wait(4);
      ahb_release_dsp_reset = 1;
      ahb_add(1'b1, STATUS, DSP_RESET);
      ahb_add(1'b0, STATUS, '0);
      ahb_add(1'b0, STATUS, '0);
      ahb_run();
      check_response(0, "write STATUS.DSP_RESET = 1 in the first cycle after rst_dsp_n rises", 0);
      if ((ahb_read_data[1] & DSP_RESET) !== DSP_RESET || (ahb_read_data[2] & DSP_RESET) !== DSP_RESET) begin
        fail($sformatf("STATUS reads 0x%08h and 0x%08h after a clearing write ending on the second clk_fab edge after rst_dsp_n rises, expected DSP_RESET set",
                       ahb_read_data[1], ahb_read_data[2]));
      end

      // one cycle later the clearing write takes effect
      dsp_sync();
      rst_dsp_n = 1'b0;
      fab_wait(4);
      ahb_release_dsp_reset = 1;
      ahb_add(1'b0, STATUS, '0);
      ahb_add(1'b1, STATUS, DSP_RESET);
      ahb_add(1'b0, STATUS, '0);
      ahb_run();
      check_response(1, "write STATUS.DSP_RESET = 1 in the second cycle after rst_dsp_n rises", 0);
      if ((ahb_read_data[0] & DSP_RESET) !== DSP_RESET || (ahb_read_data[2] & DSP_RESET) !== '0) begin
        fail($sformatf("STATUS reads 0x%08h in the first cycle after rst_dsp_n rises and 0x%08h after a clearing write ending on the third edge, expected DSP_RESET set then clear",
                       ahb_read_data[0], ahb_read_data[2]));
      end
      note("DSP_RESET held through the second clk_fab edge after rst_dsp_n rises");
    endtask

    // Registers, responses and the data phase forwarding.
    task test_ahb();
      logic [31:0] data;
      logic [11:0] unmapped [8];
      test_name = "ahb";
      watchdog_cycles = 40000;
      load_case("stalls", 2);

      // data path reset still low when rst_fab_n rises
      power_up(1);
      ahb_add(1'b0, CTRL, '0);
      ahb_add(1'b0, SHIFT, '0);
      ahb_add(1'b0, CELLS_OUT, '0);
      ahb_add(1'b0, SLABS_IN, '0);
      ahb_add(1'b0, FRAMING_ERRORS, '0);
      ahb_run();
      for (int index = 0; index < 5; index++) begin
        check_response(index, "reset value read", 0);
        if (ahb_read_data[index] !== '0) begin
          fail($sformatf("reset value %0d reads 0x%08h, expected 0", index, ahb_read_data[index]));
        end
      end
      wait_status(IDLE | RUNNING | DSP_RESET, IDLE | DSP_RESET, 50, "IDLE and DSP_RESET after power-up");
      check_info();
      note($sformatf("INFO shows %0d lanes", lanes));

      // status: bits other than DSP_RESET ignore a write of 1
      ahb_add(1'b1, STATUS, ~DSP_RESET);
      ahb_add(1'b0, STATUS, '0);
      ahb_add(1'b1, STATUS, DSP_RESET);
      ahb_add(1'b0, STATUS, '0);
      ahb_add(1'b0, STATUS, '0);
      ahb_run();
      for (int index = 0; index < 5; index++) begin
        check_response(index, "STATUS access", 0);
      end
      if (ahb_read_data[1] !== (IDLE | DSP_RESET)) begin
        fail($sformatf("STATUS reads 0x%08h after writing 0xFFFFFEFF, expected 0x00000101", ahb_read_data[1]));
      end
      if (ahb_read_data[3] !== IDLE || ahb_read_data[4] !== IDLE) begin
        fail($sformatf("STATUS reads 0x%08h in the clearing write's data phase and 0x%08h after, expected 0x00000001", ahb_read_data[3], ahb_read_data[4]));
      end

      // SHIFT and CTRL keep their own bits
      ahb_add(1'b1, SHIFT, 32'hFFFF_FFFF);
      ahb_add(1'b0, SHIFT, '0);
      ahb_add(1'b1, SHIFT, 32'hFFFF_FF15);
      ahb_add(1'b0, SHIFT, '0);
      ahb_add(1'b1, CTRL, 32'hFFFF_FFFE);
      ahb_add(1'b0, CTRL, '0);
      ahb_run();
      if (ahb_read_data[1] !== 32'h1F || ahb_read_data[3] !== 32'h15 || ahb_read_data[5] !== 32'h0) begin
        fail($sformatf("SHIFT 0x%08h 0x%08h CTRL 0x%08h, expected 0x1F 0x15 0x0", ahb_read_data[1], ahb_read_data[3], ahb_read_data[5]));
      end

      // every slot time and pair word, with a read in each write's data phase
      for (int slot = 0; slot < SLOTS; slot++) begin
        ahb_add(1'b1, SLOT_TIME + 12'(4 * slot), {16'hBEEF ^ 16'(slot), 16'(32'h9E37 * (slot + 1))});
        ahb_add(1'b0, SLOT_TIME + 12'(4 * slot), '0);
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        ahb_add(1'b1, PAIR + 12'(4 * pair), {16'hF00D, 8'((pair * 37 + 11) % 192), 8'((pair * 53 + 7) % 192)});
        ahb_add(1'b0, PAIR + 12'(4 * pair), '0);
      end
      ahb_run();
      for (int slot = 0; slot < SLOTS; slot++) begin
        data = {16'h0, 16'(32'h9E37 * (slot + 1))};
        check_response(2 * slot, "SLOT_TIME write", 0);
        if (ahb_read_data[2 * slot + 1] !== data) begin
          fail($sformatf("SLOT_TIME[%0d] reads 0x%08h in the write's data phase, expected 0x%08h", slot, ahb_read_data[2 * slot + 1], data));
        end
      end
      for (int pair = 0; pair < PAIRS; pair++) begin
        data = {16'h0, 8'((pair * 37 + 11) % 192), 8'((pair * 53 + 7) % 192)};
        check_response(2 * SLOTS + 2 * pair, "PAIR write", 0);
        if (ahb_read_data[2 * SLOTS + 2 * pair + 1] !== data) begin
          fail($sformatf("PAIR[%0d] reads 0x%08h in the write's data phase, expected 0x%08h", pair, ahb_read_data[2 * SLOTS + 2 * pair + 1], data));
        end
      end

      // pair channels at and above 191
      ahb_add(1'b1, PAIR + 12'(4 * 7), 32'h0000_BFBF);
      ahb_add(1'b0, PAIR + 12'(4 * 7), '0);
      ahb_add(1'b1, PAIR + 12'(4 * 7), 32'h0000_00C0);
      ahb_add(1'b0, PAIR + 12'(4 * 7), '0);
      ahb_add(1'b1, PAIR + 12'(4 * 7), 32'h0000_FF00);
      ahb_add(1'b0, PAIR + 12'(4 * 7), '0);
      ahb_run();
      check_response(0, "PAIR[7] = 191, 191", 0);
      check_response(2, "PAIR[7] FIRST 192", 1);
      check_response(4, "PAIR[7] SECOND 255", 1);
      if (ahb_read_data[1] !== 32'hBFBF || ahb_read_data[3] !== 32'hBFBF || ahb_read_data[5] !== 32'hBFBF) begin
        fail($sformatf("PAIR[7] reads 0x%08h 0x%08h 0x%08h, expected 0xBFBF after refused writes", ahb_read_data[1], ahb_read_data[3], ahb_read_data[5]));
      end

      // sizes and alignment
      ahb_add(1'b1, SHIFT, 32'h3, 3'b000);
      ahb_add(1'b1, SHIFT, 32'h3, 3'b001);
      ahb_add(1'b1, SHIFT, 32'h3, 3'b011);
      ahb_add(1'b0, SHIFT, '0, 3'b000);
      ahb_add(1'b0, SHIFT, '0, 3'b001);
      ahb_add(1'b1, SHIFT + 12'h1, 32'h3);
      ahb_add(1'b1, SHIFT + 12'h2, 32'h3);
      ahb_add(1'b0, SHIFT + 12'h3, '0);
      ahb_add(1'b0, SHIFT, '0);
      ahb_run();
      for (int index = 0; index < 8; index++) begin
        check_response(index, $sformatf("access %0d of the wrong size or alignment", index), 1);
      end
      if (ahb_read_data[8] !== 32'h15) begin
        fail($sformatf("SHIFT reads 0x%08h after refused writes, expected 0x15", ahb_read_data[8]));
      end

      // unmapped offsets read 0 with ERROR
      unmapped = '{12'h01C, 12'h020, 12'h03C, 12'h070, 12'h0FC, 12'h280, 12'h800, 12'hFFC};
      for (int index = 0; index < 8; index++) begin
        ahb_add(1'b0, unmapped[index], '0);
        ahb_add(1'b1, unmapped[index], 32'hFFFF_FFFF);
      end
      ahb_run();
      for (int index = 0; index < 8; index++) begin
        check_response(2 * index, $sformatf("read of unmapped 0x%03h", unmapped[index]), 1);
        check_response(2 * index + 1, $sformatf("write of unmapped 0x%03h", unmapped[index]), 1);
        if (ahb_read_data[2 * index] !== '0) begin
          fail($sformatf("unmapped 0x%03h reads 0x%08h, expected 0", unmapped[index], ahb_read_data[2 * index]));
        end
      end

      // read-only words
      ahb_add(1'b1, INFO, 32'h0);
      ahb_add(1'b0, INFO, '0);
      ahb_add(1'b1, CELLS_OUT, 32'h55);
      ahb_add(1'b1, SLABS_IN, 32'h55);
      ahb_add(1'b1, FRAMING_ERRORS, 32'h55);
      ahb_add(1'b0, CELLS_OUT, '0);
      ahb_add(1'b0, SLABS_IN, '0);
      ahb_add(1'b0, FRAMING_ERRORS, '0);
      ahb_run();
      check_response(0, "write INFO", 1);
      check_response(2, "write CELLS_OUT", 1);
      check_response(3, "write SLABS_IN", 1);
      check_response(4, "write FRAMING_ERRORS", 1);
      if (ahb_read_data[1][31:8] !== 24'h000C60 || ahb_read_data[5] !== '0 || ahb_read_data[6] !== '0 || ahb_read_data[7] !== '0) begin
        fail("read-only words changed by a write");
      end

      // transfers that are not: IDLE, BUSY, not selected, another slave's wait state
      ahb_add(1'b1, SHIFT, 32'h4, 3'b010, 2'b00);
      ahb_add(1'b1, SHIFT, 32'h5, 3'b010, 2'b01);
      ahb_add(1'b1, SHIFT, 32'h6, 3'b010, 2'b10, 1'b0);
      ahb_add(1'b1, SHIFT, 32'h7, 3'b010, 2'b10, 1'b1, 1'b1);
      ahb_add(1'b0, SHIFT, '0);
      ahb_run();
      for (int index = 0; index < 5; index++) begin
        check_response(index, $sformatf("non-transfer %0d", index), 0);
      end
      if (ahb_read_data[4] !== 32'h15) begin
        fail($sformatf("SHIFT reads 0x%08h after writes that were no transfers, expected 0x15", ahb_read_data[4]));
      end

      // counters from a framing error: enable, then a start beat and tlast on beat 1
      enable();
      ahb_write(SHIFT, 32'h2, 1);
      ahb_write(SLOT_TIME, 32'h2, 1);
      ahb_write(PAIR, 32'h0000_0202, 1);
      data = {16'h0, 8'((0 * 37 + 11) % 192), 8'((0 * 53 + 7) % 192)};
      expect_register(PAIR, data);
      dsp_sync();
      queue_beat(input_beat(0, 0), -1);
      queue_beat(input_beat(0, 1) | (68'h1 << IN_LAST), -1);
      framing_expected = 1;
      wait_input_done(200);
      check_counters("after a framing error");

      // config write in the cycle after the enable write
      disable_and_check();
      wait_status(IDLE | RUNNING, IDLE, 50, "IDLE after the disable");
      ingress_closed = 0;
      ahb_add(1'b1, CTRL, 32'h1);
      ahb_add(1'b1, SHIFT, 32'h9);
      ahb_add(1'b0, CTRL, '0);
      ahb_add(1'b1, CTRL, 32'h0);
      ahb_add(1'b0, CTRL, '0);
      ahb_add(1'b0, SHIFT, '0);
      ahb_run();
      check_response(1, "SHIFT write in the cycle after the enable", 1);
      if (ahb_read_data[2] !== 32'h1 || ahb_read_data[4] !== 32'h0 || ahb_read_data[5] !== 32'h15) begin
        fail($sformatf("CTRL 0x%08h then 0x%08h, SHIFT 0x%08h, expected 1, 0 and 0x15", ahb_read_data[2], ahb_read_data[4], ahb_read_data[5]));
      end
      @(posedge clk_fab);
      arm_drain();
      check_tready_falls("disable");
      wait_status(IDLE | RUNNING, IDLE, 50, "IDLE after a short enable");

      // CTRL written and read back to back after a register port reset, which clears the counter copies
      @(negedge clk_fab);
      rst_fab_n = 1'b0;
      ahb_add(1'b1, PAIR + 12'(4 * 3), 32'h0000_0505);
      ahb_run();
      fab_wait(2);
      ahb_release_fab_reset = 1;
      ingress_closed = 0;
      ahb_add(1'b1, CTRL, 32'h1);
      ahb_add(1'b0, CTRL, '0);
      ahb_add(1'b0, FRAMING_ERRORS, '0);
      ahb_add(1'b0, PAIR + 12'(4 * 3), '0);
      ahb_add(1'b1, CTRL, 32'h0);
      ahb_add(1'b0, CTRL, '0);
      ahb_run();
      check_response(0, "CTRL write in the first cycle after rst_fab_n", 0);
      data = {16'h0, 8'((3 * 37 + 11) % 192), 8'((3 * 53 + 7) % 192)};
      if (ahb_read_data[1] !== 32'h1 || ahb_read_data[3] !== data || ahb_read_data[5] !== 32'h0) begin
        fail($sformatf("after rst_fab_n: CTRL 0x%08h, PAIR[3] 0x%08h, CTRL 0x%08h, expected 1, 0x%08h, 0", ahb_read_data[1], ahb_read_data[3], ahb_read_data[5], data));
      end

      // The copy is cleared, and a new one takes a handshake across both clocks.
      if (ahb_read_data[2] !== 32'h0) begin
        fail($sformatf("FRAMING_ERRORS reads 0x%08h in the third cycle after rst_fab_n, expected the cleared copy", ahb_read_data[2]));
      end
      @(posedge clk_fab);
      arm_drain();
      check_tready_falls("disable");

      // copies refilled within 16 cycles of the release
      fab_wait(MIRROR_WAIT - 10);
      expect_register(FRAMING_ERRORS, 32'h1);
      wait_status(IDLE | RUNNING, IDLE, 50, "IDLE after the register port reset");
      check_short_fab_resets(32'h1);

      // clear the counters with rst_dsp_n inside a long rst_fab_n
      @(negedge clk_fab);
      rst_fab_n = 1'b0;
      fab_wait(4);
      dsp_sync();
      rst_dsp_n = 1'b0;
      dsp_wait(8);
      rst_dsp_n = 1'b1;
      framing_expected = 0;
      fab_wait(MIRROR_WAIT + 4);

      // A copy of the count from before the data path reset would be older than 16 cycles, so every read shows 0.
      ahb_release_fab_reset = 1;
      repeat (16) begin
        ahb_add(1'b0, FRAMING_ERRORS, '0);
      end
      ahb_run();
      for (int index = 0; index < 16; index++) begin
        check_response(index, "FRAMING_ERRORS read after rst_fab_n", 0);
        if (ahb_read_data[index] !== '0) begin
          fail($sformatf("FRAMING_ERRORS reads 0x%08h in read %0d after rst_fab_n, cleared by rst_dsp_n over 20 cycles before",
                         ahb_read_data[index], index));
        end
      end
      note("counter copies stay clear after both resets");

      // DSP_RESET is set while the reset is seen, even against a clearing write
      dsp_sync();
      rst_dsp_n = 1'b0;
      fab_wait(6);
      ahb_write(STATUS, DSP_RESET);
      wait_status(DSP_RESET, DSP_RESET, 4, "DSP_RESET against a clearing write in reset");
      dsp_sync();
      rst_dsp_n = 1'b1;
      out_cells = 0;
      in_slabs_whole = 0;
      framing_expected = 0;
      wait_status(DSP_RESET | IDLE, DSP_RESET | IDLE, 50, "DSP_RESET kept after rst_dsp_n");
      check_counters("after rst_dsp_n");
      ahb_add(1'b1, STATUS, DSP_RESET);
      ahb_add(1'b0, STATUS, '0);
      ahb_run();
      if (ahb_read_data[1] !== IDLE) begin
        fail($sformatf("STATUS reads 0x%08h in the clearing write's data phase, expected 0x00000001", ahb_read_data[1]));
      end
      check_dsp_reset_release();

      wait_status(IDLE, IDLE, 50, "IDLE at the end");
      finish_test();
    endtask

    // Of equal metrics the lowest fold wins.
    function int tie_rank(input int fold);
      return fold;
    endfunction

    // The expected fold of each cell carries the largest metric and comes first in the order of preference.
    task check_case_cells(input string name, input int slabs);
      int winners [12];
      int ties;
      logic [103:0] last;
      logic signed [31:0] best;
      logic signed [31:0] metric;
      int fold;
      for (int index = 0; index < 12; index++) begin
        winners[index] = 0;
      end
      ties = 0;
      for (int cell_index = 0; cell_index < slabs * CELLS; cell_index++) begin
        last = case_expected[cell_index * BEATS + BEATS - 1];
        fold = int'($signed(last[68:65]));
        best = last[100:69];
        if (fold < -6 || fold > 5 || $signed(case_metrics[cell_index * 12 + fold + 6]) != best) begin
          fail($sformatf("case %s cell %0d: expected fold %0d does not carry metric %0d", name, cell_index, fold, best));
          continue;
        end
        for (int other = -6; other <= 5; other++) begin
          metric = case_metrics[cell_index * 12 + other + 6];
          if (metric > best || metric == best && tie_rank(other) < tie_rank(fold)) begin
            fail($sformatf("case %s cell %0d: fold %0d is not the preferred best, fold %0d has metric %0d", name, cell_index, fold,
                           other, metric));
          end
          if (other != fold && metric == best) begin
            ties++;
          end
        end
        winners[fold + 6]++;
      end
      note($sformatf("case %s: wins by fold -6..5: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, %0d ties to a less preferred fold", name,
                     winners[0], winners[1], winners[2], winners[3], winners[4], winners[5], winners[6], winners[7], winners[8], winners[9],
                     winners[10], winners[11], ties));
    endtask

    task test_folds();
      start_test("folds", "folds", 1, 30000);
      check_case_cells("folds", 1);
      enable();
      queue_slab(0);
      wait_input_done(SLAB_BEATS + 2000);
      wait_output_slabs(1, SLAB_BEATS + 4000);
      check_counters("folds");
      finish_test();
    endtask

    // Ties between folds on two slabs, with tdata mismatches summed per cell so that the fold checks stay in view.
    // Both slabs are then sent again after a data path reset and after a drain that meet tied cells in flight.
    task test_ties();
      start_test("ties", "ties", 2, 90000);
      check_case_cells("ties", 2);
      data_by_cell = 1;
      enable();
      queue_slab(0);
      queue_slab(1);
      wait_input_done(2 * SLAB_BEATS + 2000);
      wait_output_slabs(2, 2 * SLAB_BEATS + 4000);
      check_counters("ties");

      // reset with the egress held on cell 0
      // The wait puts the reset on cell 3 in the compare tree and cell 2 in the decision queue, behind
      // cells 0 and 1 in the rotation halves.
      queue_slab(0);
      stop_output_at(out_slabs_started + 1, 0, 10, SLAB_BEATS + 4000);
      dsp_wait(244);
      reset_data_path();
      out_stall = 0;

      // both slabs again, the first decision a twelve-way tie
      queue_slab(0);
      queue_slab(1);
      release_data_path();
      wait_input_done(3 * SLAB_BEATS);
      wait_output_slabs(out_slabs_done + 2, SLAB_BEATS + 4000);
      check_counters("ties after rst_dsp_n");

      // drain while cell 1 is presented
      // The wait starts the drain two cycles after cell 2 enters the holding register, so that cells 2
      // and 3 reach the decision queue during the drain and must be discarded.
      queue_slab(0);
      wait_out_position(out_slabs_started + 1, 1, SLAB_BEATS + 4000);
      dsp_wait(54);
      disable_and_check();
      wait_status(IDLE | RUNNING, IDLE, 50, "IDLE after the drain");
      if (mon_active) begin
        fail("drain did not end the output slab");
      end

      // both slabs again after the re-enable
      enable();
      queue_slab(0);
      queue_slab(1);
      wait_input_done(3 * SLAB_BEATS);
      wait_output_slabs(out_slabs_done + 2, SLAB_BEATS + 4000);
      check_counters("ties after the drain");
      finish_test();
    endtask

    task run_shift_case(input string name);
      int slabs_before;
      slabs_before = out_slabs_done;
      load_case(name, 1);
      check_case_cells(name, 1);
      configure();
      enable();
      queue_slab(0);
      wait_input_done(SLAB_BEATS + 2000);
      wait_output_slabs(slabs_before + 1, SLAB_BEATS + 4000);
      disable_and_check();
      wait_status(IDLE | RUNNING, IDLE, 50, "IDLE after the slab");
    endtask

    task test_shifts();
      test_name = "shifts";
      watchdog_cycles = 50000;
      latency_check = 1;
      load_case("shift_zero", 1);
      power_up(0);
      check_info();
      run_shift_case("shift_zero");
      run_shift_case("shift_max");
      check_counters("SHIFT 0 and 31");
      finish_test();
    endtask

  endclass

  // run selection
  initial begin : main
    string test;
    sequences run;
    run = new();
    #0;
    if (!$value$plusargs("test=%s", test)) begin
      test = "workload";
    end
    if (!$value$plusargs("cases=%s", cases_folder)) begin
      cases_folder = "tests/cases/";
    end
    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/") begin
      cases_folder = {cases_folder, "/"};
    end
    test_name = test;
    case (test)
      "workload": run.test_workload();
      "idle": run.test_idle();
      "quarter": run.test_quarter();
      "stalls": run.test_stalls();
      "rst_dsp": run.test_rst_dsp();
      "rst_fab": run.test_rst_fab();
      "disable": run.test_disable();
      "framing": run.test_framing();
      "ahb": run.test_ahb();
      "folds": run.test_folds();
      "shifts": run.test_shifts();
      "ties": run.test_ties();
      default: begin
        fail($sformatf("unknown test %s", test));
        $finish;
      end
    endcase
  end

endmodule
