// egress against release 2.0
module egress_tb;
  import dpc_pkg::*;

  localparam int REGIMES = 8;
  localparam int SEEDS = 3;
  localparam int MIXED = REGIMES - 1;
  localparam int MESSAGE_LIMIT = 10;
  localparam logic [6:0] LAST_BEAT = 7'(BEATS - 1);

  string regime_name [REGIMES] = '{"ready", "ready 90%", "ready 50%", "ready 10%", "long stalls",
                                   "drains", "resets", "mixed"};

  int cycles_per_run = 25000;
  int base_seed = 1;
  int run_index = 0;
  int regime = 0;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // inputs shared by the designs
  logic                      dsp_reset = 1'b1;
  logic                      flush = 1'b0;
  logic                      clear;
  logic                      draining = 1'b0;
  logic                      push_valid;
  logic [2*SAMPLE_WIDTH-1:0] push_data;
  logic                      describe;
  logic                      describe_parity;
  logic [3:0]                describe_fold = '0;
  logic [METRIC_WIDTH-1:0]   describe_metric = '0;
  logic                      describe_start = 1'b0;
  logic                      tready = 1'b0;
  logic                      tready_new;

  assign clear = dsp_reset | flush;

  // release 2.0 egress
  logic [2*SAMPLE_WIDTH-1:0] ref_tdata;
  logic                      ref_tvalid;
  logic                      ref_tlast;
  logic [TUSER_WIDTH-1:0]    ref_tuser;
  logic                      ref_credit_return;
  logic                      ref_output_open;
  logic                      ref_output_parity;
  logic [31:0]               ref_cells_out;
  logic                      ref_active;
  logic                      ref_busy;

  dpc_egress_ref u_ref (
    .clk             (clk),
    .reset           (clear),
    .counter_reset   (dsp_reset),
    .draining        (draining),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .describe        (describe),
    .describe_parity (describe_parity),
    .describe_fold   (describe_fold),
    .describe_metric (describe_metric),
    .describe_start  (describe_start),
    .m_axis_tdata    (ref_tdata),
    .m_axis_tvalid   (ref_tvalid),
    .m_axis_tlast    (ref_tlast),
    .m_axis_tuser    (ref_tuser),
    .m_axis_tready   (tready),
    .credit_return   (ref_credit_return),
    .output_open     (ref_output_open),
    .output_parity   (ref_output_parity),
    .cells_out       (ref_cells_out),
    .active          (ref_active),
    .busy            (ref_busy)
  );

  // egress under test
  logic [2*SAMPLE_WIDTH-1:0] new_tdata;
  logic                      new_tvalid;
  logic                      new_tlast;
  logic [TUSER_WIDTH-1:0]    new_tuser;
  logic                      new_credit_return;
  logic                      new_output_open;
  logic                      new_output_parity;
  logic [31:0]               new_cells_out;
  logic                      new_active;
  logic                      new_busy;

  dpc_egress u_new (
    .clk             (clk),
    .reset           (clear),
    .counter_reset   (dsp_reset),
    .draining        (draining),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .describe        (describe),
    .describe_parity (describe_parity),
    .describe_fold   (describe_fold),
    .describe_metric (describe_metric),
    .describe_start  (describe_start),
    .m_axis_tdata    (new_tdata),
    .m_axis_tvalid   (new_tvalid),
    .m_axis_tlast    (new_tlast),
    .m_axis_tuser    (new_tuser),
    .m_axis_tready   (tready_new),
    .credit_return   (new_credit_return),
    .output_open     (new_output_open),
    .output_parity   (new_output_parity),
    .cells_out       (new_cells_out),
    .active          (new_active),
    .busy            (new_busy)
  );

  // a second copy on a gated clock, as the block clocks the egress
  // Its clock runs only with a clear, a push, a description or its own active flag, so it can
  // part from the free-running copy only if active misses a cycle in which the state changes.
  logic [2*SAMPLE_WIDTH-1:0] gated_tdata;
  logic                      gated_tvalid;
  logic                      gated_tlast;
  logic [TUSER_WIDTH-1:0]    gated_tuser;
  logic                      gated_credit_return;
  logic                      gated_output_open;
  logic                      gated_output_parity;
  logic [31:0]               gated_cells_out;
  logic                      gated_active;
  logic                      gated_busy;
  logic                      gate_enable;
  logic                      gate_open;
  logic                      gated_clk;

  assign gate_enable = clear | push_valid | describe | gated_active;

  always_latch begin
    if (!clk) begin
      gate_open = gate_enable;
    end
  end

  assign gated_clk = clk & gate_open;

  dpc_egress u_gated (
    .clk             (gated_clk),
    .reset           (clear),
    .counter_reset   (dsp_reset),
    .draining        (draining),
    .push_valid      (push_valid),
    .push_data       (push_data),
    .describe        (describe),
    .describe_parity (describe_parity),
    .describe_fold   (describe_fold),
    .describe_metric (describe_metric),
    .describe_start  (describe_start),
    .m_axis_tdata    (gated_tdata),
    .m_axis_tvalid   (gated_tvalid),
    .m_axis_tlast    (gated_tlast),
    .m_axis_tuser    (gated_tuser),
    .m_axis_tready   (tready_new),
    .credit_return   (gated_credit_return),
    .output_open     (gated_output_open),
    .output_parity   (gated_output_parity),
    .cells_out       (gated_cells_out),
    .active          (gated_active),
    .busy            (gated_busy)
  );

  // random numbers
  // A bench-owned generator keeps the stimulus the same in every simulator for a given seed.
  logic [31:0] random_state = 32'h2545F491;

  function automatic logic [31:0] random_word();
    logic [31:0] value;
    value = random_state;
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    random_state = value;
    return value;
  endfunction

  function automatic int below(input int limit);
    return int'(random_word() % 32'(limit));
  endfunction

  function automatic logic percent(input int value);
    return below(100) < value;
  endfunction

  function automatic logic per_million(input int value);
    return below(1000000) < value;
  endfunction

  // regime settings
  int sink_mode = 0;
  int ready_percent = 100;
  int ready_phase = 1;
  int stall_phase = 1;
  int issue_percent = 100;
  int disable_rate = 0;
  int reset_rate = 0;
  int latency = 6;
  logic target_drain = 1'b0;

  // upstream: run control and the correction's credits, beat issue and pipeline
  logic                      enable = 1'b1;
  logic                      idle = 1'b1;
  logic                      running = 1'b0;
  logic [4:0]                credits = 5'(EGRESS_DEPTH);
  logic                      issue = 1'b0;
  logic [6:0]                issue_beat = '0;
  logic                      parity = 1'b0;
  logic                      mid_cell = 1'b0;
  logic                      keep_output = 1'b0;
  logic                      keep;
  logic [7:0]                stage_valid = '0;
  logic [2*SAMPLE_WIDTH-1:0] stage_data [8];
  logic [2:0]                push_stage = 3'd5;
  logic [31:0]               beat_tag = '0;
  int                        reset_left = 0;
  logic                      restart = 1'b0;
  int                        phase_left = 0;
  logic                      phase_ready = 1'b1;

  assign keep = keep_output & mid_cell;
  assign describe = issue & (issue_beat == '0);
  assign describe_parity = parity;
  assign push_valid = stage_valid[push_stage];
  assign push_data = stage_data[push_stage];

`ifdef BREAK_EGRESS
  // Hand the new egresses one ready that the reference does not see, in a stall with a full skid entry.
  logic fault_armed = 1'b0;
  logic fault_done = 1'b0;
  logic fault;

  assign fault = fault_armed & new_tvalid & ~tready & u_new.u_port.skid_valid;
  assign tready_new = tready ^ fault;
`else
  assign tready_new = tready;
`endif

  // one clock edge of the upstream and the sink
  // Every value is formed from the state before the edge and lands with it, as in the block.
  task automatic step();
    logic       first_waiting;
    logic       drop_random;
    logic       drop_target;
    logic       available;
    logic       ready;
    logic       quiet;
    logic       reset_next;
    logic       running_next;
    logic       enable_next;
    logic [4:0] credits_next;
    logic       keep_output_next;
    logic [6:0] issue_beat_next;
    logic       parity_next;
    logic       mid_cell_next;

    first_waiting = ref_tvalid & ~tready & (u_ref.count != '0) & u_ref.head_first;

    // pulse the data path reset
    reset_next = 1'b0;
    if (reset_left > 0) begin
      reset_next = 1'b1;
      reset_left--;
    end else if (per_million(reset_rate)) begin
      reset_next = 1'b1;
      reset_left = below(3);
    end
    dsp_reset <= reset_next;

    // step the run control
    quiet = (stage_valid == '0) & ~keep & ~ref_busy;
    if (dsp_reset) begin
      running_next = 1'b0;
      idle <= 1'b1;
      draining <= 1'b0;
      flush <= 1'b0;
    end else begin
      running_next = (idle | running) & enable;
      idle <= (idle & ~enable) | flush;
      draining <= (running & ~enable) | (draining & ~quiet);
      flush <= draining & quiet;
    end
    running <= running_next;

    // drop the enable at random, or when the sink holds a cell's first beat back
    // Every draw is a statement of its own, so that all simulators draw in the same order.
    drop_random = per_million(disable_rate);
    drop_target = percent(25);
    enable_next = enable;
    if (restart) begin
      enable_next = 1'b1;
      restart = 1'b0;
    end else if (enable) begin
      if (running && (drop_random || (target_drain && first_waiting && drop_target))) begin
        enable_next = 1'b0;
      end
    end else if (percent(2)) begin
      enable_next = 1'b1;
    end
    enable <= enable_next;

    // count credits and beats as the correction sequencer does
    if (clear) begin
      credits_next = 5'(EGRESS_DEPTH);
      keep_output_next = 1'b0;
      issue_beat_next = '0;
      parity_next = 1'b0;
      mid_cell_next = 1'b0;
    end else begin
      credits_next = credits - 5'(issue) + 5'(ref_credit_return);
      keep_output_next = draining & ref_output_open & (ref_output_parity == parity);
      issue_beat_next = issue_beat;
      parity_next = parity;
      mid_cell_next = mid_cell;
      if (issue) begin
        issue_beat_next = (issue_beat == LAST_BEAT) ? '0 : issue_beat + 7'd1;
        parity_next = parity ^ (issue_beat == LAST_BEAT);
        mid_cell_next = (mid_cell | (issue_beat == '0)) & (issue_beat != LAST_BEAT);
      end
    end
    credits <= credits_next;
    keep_output <= keep_output_next;
    issue_beat <= issue_beat_next;
    parity <= parity_next;
    mid_cell <= mid_cell_next;
    available = percent(issue_percent);
    issue <= available & (credits_next != '0) & (running_next | (keep_output_next & mid_cell_next));

    // draw the cell descriptions, used only with describe high
    describe_fold <= 4'(random_word());
    describe_metric <= random_word();
    describe_start <= percent(25);

    // move beats down the correction pipeline
    push_stage <= 3'(latency - 1);
    if (dsp_reset) begin
      stage_valid <= '0;
    end else begin
      stage_valid <= {stage_valid[6:0], issue} & 8'((1 << latency) - 1);
    end
    if (issue) begin
      beat_tag <= beat_tag + 32'd1;
    end
    stage_data[0] <= {beat_tag, random_word()};
    for (int stage = 1; stage < 8; stage++) begin
      stage_data[stage] <= stage_data[stage - 1];
    end

    // drive the sink's ready
    case (sink_mode)
      0: tready <= 1'b1;
      1: tready <= percent(ready_percent);
      default: begin
        if (phase_left == 0) begin
          phase_ready = ~phase_ready;
          phase_left = 1 + below(phase_ready ? ready_phase : stall_phase);
        end
        phase_left--;
        ready = percent(ready_percent);
        tready <= phase_ready & ready;
      end
    endcase

`ifdef BREAK_EGRESS
    fault_armed <= (run_index >= 3) & ~fault_done & ~fault;
    fault_done |= fault;
`endif
  endtask

  // regime settings
  task automatic configure(input int kind);
    sink_mode = 1;
    ready_percent = 100;
    ready_phase = 1;
    stall_phase = 1;
    issue_percent = 100;
    disable_rate = 100;
    reset_rate = 0;
    target_drain = 1'b0;
    case (kind)
      0: sink_mode = 0;
      1: ready_percent = 90;
      2: begin
        ready_percent = 50;
        issue_percent = 60 + below(41);
      end
      3: ready_percent = 10;
      4: begin
        sink_mode = 2;
        ready_phase = 300;
        stall_phase = 2000;
        disable_rate = 200;
        target_drain = 1'b1;
      end
      5: begin
        sink_mode = 2;
        ready_percent = 70;
        ready_phase = 40;
        stall_phase = 60;
        disable_rate = 2000;
        target_drain = 1'b1;
      end
      6: begin
        ready_percent = 70;
        issue_percent = 80;
        disable_rate = 500;
        reset_rate = 300;
      end
      default: begin
        sink_mode = below(3);
        ready_percent = 5 + below(96);
        ready_phase = 1 + below(300);
        stall_phase = 1 + below(1000);
        issue_percent = 20 + below(81);
        disable_rate = below(3000);
        reset_rate = below(500);
        if (below(2) == 0) begin
          reset_rate = 0;
        end
        target_drain = 1'(below(2));
      end
    endcase
  endtask

  // comparison, on the values before each edge
  longint cycle = 0;
  int     errors = 0;
  longint beats = 0;
  longint cells = 0;
  longint back_to_back = 0;
  longint skid_cycles = 0;
  longint drain_first_cycles = 0;
  longint drain_stall_cycles = 0;
  longint skid_drain_cycles = 0;
  longint extra_active_cycles = 0;
  longint gate_closed_cycles = 0;
  longint flushes = 0;
  longint resets = 0;
  int     buffer_peak = 0;
  logic [31:0] ref_cells_before = '0;
  logic [31:0] expected_cells = '0;
  logic        reset_before = 1'b1;
  logic        last_taken_before = 1'b0;

  task automatic finish_fail(input string reason);
    $display("FAIL egress_tb: %s, %0d mismatches in %0d cycles", reason, errors, cycle);
    $display("EGRESS FAIL");
    $fatal(1, "egress comparison failed");
  endtask

  task automatic mismatch(input string what);
    errors++;
    if (errors <= MESSAGE_LIMIT) begin
      $display("  MISMATCH %s at cycle %0d (run %0d, %s): reset %b counter_reset %b draining %b push %b describe %b tready %b/%b, cells_out expected %0d",
               what, cycle, run_index, regime_name[regime], clear, dsp_reset, draining, push_valid, describe,
               tready, tready_new, expected_cells);
      $display("    release 2.0: tvalid %b tlast %b tuser %h tdata %h credit %b open %b parity %b busy %b cells %0d active %b count %0d",
               ref_tvalid, ref_tlast, ref_tuser, ref_tdata, ref_credit_return, ref_output_open, ref_output_parity,
               ref_busy, ref_cells_out, ref_active, u_ref.count);
      $display("    new:         tvalid %b tlast %b tuser %h tdata %h credit %b open %b parity %b busy %b cells %0d active %b count %0d skid %b",
               new_tvalid, new_tlast, new_tuser, new_tdata, new_credit_return, new_output_open, new_output_parity,
               new_busy, new_cells_out, new_active, u_new.count, u_new.u_port.skid_valid);
      $display("    gated:       tvalid %b tlast %b tuser %h tdata %h credit %b open %b parity %b busy %b cells %0d active %b",
               gated_tvalid, gated_tlast, gated_tuser, gated_tdata, gated_credit_return, gated_output_open,
               gated_output_parity, gated_busy, gated_cells_out, gated_active);
    end
    if (errors >= MESSAGE_LIMIT) begin
      finish_fail("mismatch limit reached");
    end
  endtask

  task automatic compare();
    logic [2*SAMPLE_WIDTH-1:0] expected_tdata;
    logic                      taken;

    cycle++;
    taken = ref_tvalid & tready;
    expected_tdata = ref_tdata;
`ifdef BREAK_EXPECTED
    if (beats == 1000) begin
      expected_tdata[0] = ~expected_tdata[0];
    end
`endif
    expected_cells = reset_before ? '0 : ref_cells_before;

    if (cycle > 2) begin
      // compare the stream and the state outputs in every cycle
      if (new_tvalid !== ref_tvalid || new_tdata !== expected_tdata || new_tlast !== ref_tlast
          || new_tuser !== ref_tuser) begin
        mismatch("stream");
      end
      if (new_credit_return !== ref_credit_return || new_output_open !== ref_output_open
          || new_output_parity !== ref_output_parity || new_busy !== ref_busy) begin
        mismatch("state");
      end

      // count cells one cycle later
      if (new_cells_out !== expected_cells) begin
        mismatch("cells_out");
      end

      // cover every cycle of the old active flag
      if (ref_active === 1'b1 && new_active !== 1'b1) begin
        mismatch("active");
      end

      // match the gated copy to the free-running one
      if ({gated_tvalid, gated_tdata, gated_tlast, gated_tuser, gated_credit_return, gated_output_open,
           gated_output_parity, gated_busy, gated_cells_out, gated_active}
          !== {new_tvalid, new_tdata, new_tlast, new_tuser, new_credit_return, new_output_open,
               new_output_parity, new_busy, new_cells_out, new_active}) begin
        mismatch("gated copy");
      end

      // flag stimulus beyond the buffer depth
      if (u_ref.count > 4'(EGRESS_DEPTH) || credits > 5'(EGRESS_DEPTH)) begin
        mismatch("stimulus beyond the buffer depth");
      end
    end

    // count the cases
    if (taken === 1'b1) begin
      beats++;
      cells += ref_tlast ? 1 : 0;
      back_to_back += last_taken_before ? 1 : 0;
    end
    if (u_new.u_port.skid_valid === 1'b1) begin
      skid_cycles++;
    end
    if (draining && u_ref.count != '0 && u_ref.head_first) begin
      drain_first_cycles++;
      drain_stall_cycles += (ref_tvalid && !tready) ? 1 : 0;
    end
    if (draining && u_new.u_port.skid_valid && u_new.u_port.skid_first) begin
      skid_drain_cycles++;
    end
    if (new_active === 1'b1 && ref_active === 1'b0) begin
      extra_active_cycles++;
    end
    if (gate_open === 1'b0) begin
      gate_closed_cycles++;
    end
    if (flush) begin
      flushes++;
    end
    if (dsp_reset && !reset_before) begin
      resets++;
    end
    if (int'(u_ref.count) > buffer_peak) begin
      buffer_peak = int'(u_ref.count);
    end

    ref_cells_before <= ref_cells_out;
    reset_before <= dsp_reset;
    last_taken_before <= taken & ref_tlast;
  endtask

  // start a run from a data path reset
  int seed = 0;

  task automatic start_run();
    regime = run_index / SEEDS;
    seed = run_index % SEEDS;
    random_state = 32'h9E3779B9 * 32'(base_seed * 97 + run_index + 1) | 32'd1;
    configure(regime);
    latency = (seed == 0) ? 6 : 1 + below(8);
    reset_left = 3;
    restart = 1'b1;
  endtask

  // compare, count and drive at every edge, in one process so the order is fixed
  int   run_cycle = 0;
  logic runs_done = 1'b0;

  always @(posedge clk) begin
    if (!runs_done) begin
      compare();
      if (run_cycle == 0) begin
        start_run();
      end else if (regime == MIXED && run_cycle % 3000 == 0) begin
        configure(MIXED);
      end
      step();
      run_cycle++;
      if (run_cycle == cycles_per_run) begin
        $display("  run %0d %s, seed %0d, latency %0d: cycle %0d, %0d beats, %0d cells, skid full %0d, drain with first beat waiting %0d (%0d stalled, %0d in skid), %0d mismatches",
                 run_index, regime_name[regime], seed, latency, cycle, beats, cells, skid_cycles, drain_first_cycles,
                 drain_stall_cycles, skid_drain_cycles, errors);
        run_cycle = 0;
        run_index++;
        runs_done <= run_index == REGIMES * SEEDS;
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles_per_run));
    void'($value$plusargs("seed=%d", base_seed));
    $display("egress_tb: %0d regimes x %0d seeds of %0d cycles, buffer depth %0d, %0d beats per cell",
             REGIMES, SEEDS, cycles_per_run, EGRESS_DEPTH, BEATS);
    wait (runs_done);

    // report the cases reached
    $display("  %0d cycles: %0d beats, %0d cells, %0d back to back, %0d drains ended, %0d data path resets",
             cycle, beats, cells, back_to_back, flushes, resets);
    $display("  skid entry full %0d cycles, draining with a first beat waiting %0d (sink stalled %0d, beat in the skid entry %0d)",
             skid_cycles, drain_first_cycles, drain_stall_cycles, skid_drain_cycles);
    $display("  new active high alone %0d cycles, gated clock closed %0d cycles, buffer peak %0d",
             extra_active_cycles, gate_closed_cycles, buffer_peak);
    if (errors != 0) begin
      finish_fail("outputs differ");
    end
    if (beats == 0 || cells == 0 || back_to_back == 0 || flushes == 0 || resets == 0 || skid_cycles == 0
        || drain_first_cycles == 0 || drain_stall_cycles == 0 || skid_drain_cycles == 0 || gate_closed_cycles == 0) begin
      finish_fail("a case was never reached");
    end
    $display("PASS egress_tb: %0d cycles, %0d beats and %0d cells compared", cycle, beats, cells);
    $display("EGRESS PASS");
    $finish;
  end

endmodule
