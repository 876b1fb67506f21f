// correction sequencer against release 2.0
module correct_seq_tb;
  import dpc_pkg::*;

  localparam int REGIMES = 8;
  localparam int SEEDS = 3;
  localparam int MIXED = REGIMES - 1;
  localparam int QUEUE_DEPTH = 16;

  string regime_name [REGIMES] = '{"ready", "ready 90%", "ready 50%", "ready 10%", "long stalls",
                                   "drains", "resets", "mixed"};

  int cycles_per_run = 25000;
  int base_seed = 1;
  int run_index = 0;
  int regime = 0;

  logic clk = 1'b0;

  always #5 clk = ~clk;

  // inputs shared by the designs
  logic                         dsp_reset = 1'b1;
  logic                         flush = 1'b0;
  logic                         clear;
  logic                         running = 1'b0;
  logic                         draining = 1'b0;
  logic [1:0]                   half_ready = '0;
  logic [1:0][3:0]              half_fold;
  logic [1:0][METRIC_WIDTH-1:0] half_metric;
  logic [1:0][BIN_WIDTH-1:0]    half_bin;
  logic                         credit_return = 1'b0;
  logic                         credit_return_new;
  logic                         result_valid;
  logic                         output_open = 1'b0;
  logic                         output_parity = 1'b0;

  assign clear = dsp_reset | flush;

  // outputs of one design
  typedef struct packed {
    logic                    half_release;
    logic                    release_half;
    logic                    fetch_valid;
    logic [2:0]              fetch_slice;
    logic [ADDR_WIDTH-1:0]   fetch_address;
    logic                    fetch_bank;
    logic                    fetch_release;
    logic [SLICES-1:0]       beat_select;
    logic [1:0]              beat_index;
    logic                    issue_valid;
    logic [2:0]              issue_slice;
    logic                    issue_half;
    logic [3:0]              issue_slot;
    logic                    describe;
    logic                    describe_parity;
    logic [3:0]              describe_fold;
    logic [METRIC_WIDTH-1:0] describe_metric;
    logic                    describe_start;
    logic                    busy;
  } outputs_t;

  outputs_t ref_out;
  outputs_t new_out;
  logic [SLICES-1:0] new_row_selected;

  // release 2.0 correction sequencer
  dpc_correct_seq_ref u_ref (
    .clk             (clk),
    .reset           (clear),
    .running         (running),
    .draining        (draining),
    .half_ready      (half_ready),
    .half_fold       (half_fold),
    .half_metric     (half_metric),
    .half_bin        (half_bin),
    .half_release    (ref_out.half_release),
    .release_half    (ref_out.release_half),
    .fetch_valid     (ref_out.fetch_valid),
    .fetch_slice     (ref_out.fetch_slice),
    .fetch_address   (ref_out.fetch_address),
    .fetch_bank      (ref_out.fetch_bank),
    .fetch_release   (ref_out.fetch_release),
    .beat_select     (ref_out.beat_select),
    .beat_index      (ref_out.beat_index),
    .issue_valid     (ref_out.issue_valid),
    .issue_slice     (ref_out.issue_slice),
    .issue_half      (ref_out.issue_half),
    .issue_slot      (ref_out.issue_slot),
    .describe        (ref_out.describe),
    .describe_parity (ref_out.describe_parity),
    .describe_fold   (ref_out.describe_fold),
    .describe_metric (ref_out.describe_metric),
    .describe_start  (ref_out.describe_start),
    .credit_return   (credit_return),
    .result_valid    (result_valid),
    .output_open     (output_open),
    .output_parity   (output_parity),
    .busy            (ref_out.busy)
  );

  // correction sequencer under test
  dpc_correct_seq u_new (
    .clk             (clk),
    .reset           (clear),
    .running         (running),
    .draining        (draining),
    .half_ready      (half_ready),
    .half_fold       (half_fold),
    .half_metric     (half_metric),
    .half_bin        (half_bin),
    .half_release    (new_out.half_release),
    .release_half    (new_out.release_half),
    .fetch_valid     (new_out.fetch_valid),
    .fetch_slice     (new_out.fetch_slice),
    .fetch_address   (new_out.fetch_address),
    .fetch_bank      (new_out.fetch_bank),
    .fetch_release   (new_out.fetch_release),
    .beat_select     (new_out.beat_select),
    .row_selected    (new_row_selected),
    .beat_index      (new_out.beat_index),
    .issue_valid     (new_out.issue_valid),
    .issue_slice     (new_out.issue_slice),
    .issue_half      (new_out.issue_half),
    .issue_slot      (new_out.issue_slot),
    .describe        (new_out.describe),
    .describe_parity (new_out.describe_parity),
    .describe_fold   (new_out.describe_fold),
    .describe_metric (new_out.describe_metric),
    .describe_start  (new_out.describe_start),
    .credit_return   (credit_return_new),
    .result_valid    (result_valid),
    .output_open     (output_open),
    .output_parity   (output_parity),
    .busy            (new_out.busy)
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
  int   sink_mode = 0;
  int   ready_percent = 100;
  int   ready_phase = 1;
  int   stall_phase = 1;
  int   decision_rate = 1000000;
  logic rotation_random = 1'b0;
  int   quiet_percent = 80;
  int   disable_rate = 0;
  int   reset_rate = 0;
  int   latency = 6;
  logic target_drain = 1'b0;

  // run control
  logic enable = 1'b1;
  logic idle = 1'b1;
  int   reset_left = 0;
  logic restart = 1'b0;

  // decision queue and rotation halves
  logic [1:0]           decisions = '0;
  logic                 rotation_active = 1'b0;
  int                   rotation_left = 0;
  logic                 rotation_half = 1'b0;
  logic                 fill_half = 1'b0;
  logic [1:0]           half_used = '0;
  logic [BIN_WIDTH-1:0] next_bin = '0;

  // correction pipeline, with each beat's place in its cell
  logic [7:0] stage_valid = '0;
  logic [7:0] stage_first = '0;
  logic [7:0] stage_last = '0;
  logic [7:0] stage_parity = '0;
  logic [2:0] result_stage = 3'd5;

  assign result_valid = stage_valid[result_stage];

  // egress: beat buffer, port register and sink
  logic queue_first [QUEUE_DEPTH];
  logic queue_last [QUEUE_DEPTH];
  logic queue_parity [QUEUE_DEPTH];
  int   queue_count = 0;
  int   read_pointer = 0;
  int   write_pointer = 0;
  logic port_valid = 1'b0;
  logic port_last = 1'b0;
  logic tready = 1'b0;
  int   phase_left = 0;
  logic phase_ready = 1'b1;

`ifdef BREAK_CORRECT_SEQ
  // Hand the new sequencer one credit that the reference does not get, in a stall on zero credits.
  logic fault_armed = 1'b0;
  logic fault_done = 1'b0;
  logic fault;

  assign fault = fault_armed & ~credit_return & (u_ref.credits == '0) & (running | u_ref.keep)
               & (|(u_ref.row_valid & u_ref.drain_select));
  assign credit_return_new = credit_return ^ fault;
`else
  assign credit_return_new = credit_return;
`endif

  // one clock edge of the upstream, the pipeline and the egress
  // Every value is formed from the state before the edge and lands with it, as in the block.
  task automatic step();
    logic                    reset_next;
    logic                    running_next;
    logic                    enable_next;
    logic                    upstream_quiet;
    logic                    quiet;
    logic                    drop_random;
    logic                    drop_target;
    logic                    arrival;
    logic                    start;
    logic [1:0]              decisions_next;
    logic [3:0]              fold_draw [2];
    logic [METRIC_WIDTH-1:0] metric_draw [2];
    logic [BIN_WIDTH-1:0]    bin_draw [2];
    logic                    head_first;
    logic                    load;
    logic                    taken;
    logic                    ready;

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
    // The decision queue, the pair path and the loads count as quiet at random.
    upstream_quiet = percent(quiet_percent);
    quiet = ~rotation_active & ~ref_out.busy & ~output_open & ~port_valid & upstream_quiet;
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

    // drop the enable at random, or in the middle of a cell on the output
    // Every draw is a statement of its own, so that all simulators draw in the same order.
    drop_random = per_million(disable_rate);
    drop_target = percent(2);
    enable_next = enable;
    if (restart) begin
      enable_next = 1'b1;
      restart = 1'b0;
    end else if (enable) begin
      if (running && (drop_random || (target_drain && u_ref.mid_cell && output_open && drop_target))) begin
        enable_next = 1'b0;
      end
    end else if (percent(2)) begin
      enable_next = 1'b1;
    end
    enable <= enable_next;

    // queue decisions and rotate them into the halves, as the decision queue does
    arrival = per_million(decision_rate);
    fold_draw[0] = 4'(random_word());
    fold_draw[1] = 4'(random_word());
    metric_draw[0] = random_word();
    metric_draw[1] = random_word();
    bin_draw[0] = BIN_WIDTH'(random_word());
    bin_draw[1] = BIN_WIDTH'(random_word());
    start = running & (decisions != '0) & ~rotation_active & ~half_used[fill_half];
    if (clear) begin
      decisions <= '0;
      rotation_active <= 1'b0;
      fill_half <= 1'b0;
      half_used <= '0;
      half_ready <= '0;
    end else begin
      decisions_next = decisions - 2'(start);
      if (arrival && running && decisions_next < 2'd2) begin
        decisions_next++;
      end
      decisions <= decisions_next;
      if (ref_out.half_release) begin
        half_used[ref_out.release_half] <= 1'b0;
        half_ready[ref_out.release_half] <= 1'b0;
      end
      if (rotation_active) begin
        if (rotation_left == 0) begin
          rotation_active <= 1'b0;
          half_ready[rotation_half] <= 1'b1;
        end
        rotation_left <= rotation_left - 1;
      end
      if (start) begin
        rotation_active <= 1'b1;
        rotation_left <= rotation_random ? below(2 * ROTATION_TABLE_CYCLES) : ROTATION_TABLE_CYCLES - 1;
        rotation_half <= fill_half;
        fill_half <= ~fill_half;
        half_used[fill_half] <= 1'b1;
      end
    end

    // fill a half at its rotation start, and scramble a half out of use
    for (int half = 0; half < 2; half++) begin
      if (start && fill_half == 1'(half)) begin
        half_fold[half] <= fold_draw[half];
        half_metric[half] <= metric_draw[half];
        half_bin[half] <= next_bin;
      end else if (!half_used[half]) begin
        half_fold[half] <= fold_draw[half];
        half_metric[half] <= metric_draw[half];
        half_bin[half] <= bin_draw[half];
      end
    end
    if (dsp_reset) begin
      next_bin <= BIN_WIDTH'(CELLS - 1 - below(4));
    end else if (start) begin
      next_bin <= (next_bin == BIN_WIDTH'(CELLS - 1)) ? '0 : next_bin + 1'b1;
    end

    // move beats down the correction pipeline
    // A run's latency takes effect only in a data path reset, so that no beat in flight is lost.
    if (dsp_reset) begin
      stage_valid <= '0;
      result_stage <= 3'(latency - 1);
    end else begin
      stage_valid <= {stage_valid[6:0], ref_out.issue_valid};
    end
    stage_first <= {stage_first[6:0], ref_out.describe};
    stage_last <= {stage_last[6:0], ref_out.half_release};
    stage_parity <= {stage_parity[6:0], ref_out.describe_parity};

    // buffer the beats and present them on the port
    // Once draining, no first beat moves onto the port, so only the open cell finishes.
    head_first = queue_first[read_pointer];
    taken = port_valid & tready;
    load = (~port_valid | tready) & (queue_count != 0) & ~(draining & head_first);
    if (clear) begin
      queue_count <= 0;
      read_pointer <= 0;
      write_pointer <= 0;
      port_valid <= 1'b0;
      port_last <= 1'b0;
      output_open <= 1'b0;
      output_parity <= 1'b0;
      credit_return <= 1'b0;
    end else begin
      if (result_valid) begin
        queue_first[write_pointer] <= stage_first[result_stage];
        queue_last[write_pointer] <= stage_last[result_stage];
        queue_parity[write_pointer] <= stage_parity[result_stage];
        write_pointer <= (write_pointer + 1) % QUEUE_DEPTH;
      end
      if (load) begin
        read_pointer <= (read_pointer + 1) % QUEUE_DEPTH;
        port_last <= queue_last[read_pointer];
      end
      queue_count <= queue_count + int'(result_valid) - int'(load);
      port_valid <= load | (port_valid & ~tready);
      output_open <= (load & head_first) | (output_open & ~(taken & port_last));
      if (load && head_first) begin
        output_parity <= queue_parity[read_pointer];
      end
      credit_return <= taken;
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

`ifdef BREAK_CORRECT_SEQ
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
    decision_rate = 1000000;
    rotation_random = 1'b0;
    quiet_percent = 80;
    disable_rate = 100;
    reset_rate = 0;
    target_drain = 1'b0;
    case (kind)
      0: sink_mode = 0;
      1: begin
        ready_percent = 90;
        decision_rate = 15000;
      end
      2: ready_percent = 50;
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
        decision_rate = 12000;
        disable_rate = 2000;
        target_drain = 1'b1;
      end
      6: begin
        ready_percent = 70;
        decision_rate = 20000;
        disable_rate = 500;
        reset_rate = 300;
      end
      default: begin
        sink_mode = below(3);
        ready_percent = 5 + below(96);
        ready_phase = 1 + below(300);
        stall_phase = 1 + below(1000);
        decision_rate = 5000 + below(1000000);
        rotation_random = 1'b1;
        quiet_percent = 10 + below(91);
        disable_rate = below(3000);
        reset_rate = below(500);
        if (below(2) == 0) begin
          reset_rate = 0;
        end
        target_drain = 1'(below(2));
      end
    endcase
  endtask

  function automatic string show(input outputs_t value);
    string issue_text;
    string fetch_text;
    string cell_text;
    issue_text = $sformatf("issue %b slice %0d half %b slot %0d select %b beat %0d", value.issue_valid,
                           value.issue_slice, value.issue_half, value.issue_slot, value.beat_select, value.beat_index);
    fetch_text = $sformatf("fetch %b slice %0d address %h bank %b release %b", value.fetch_valid, value.fetch_slice,
                           value.fetch_address, value.fetch_bank, value.fetch_release);
    cell_text = $sformatf("describe %b parity %b fold %h metric %h start %b, half_release %b release_half %b busy %b",
                          value.describe, value.describe_parity, value.describe_fold, value.describe_metric,
                          value.describe_start, value.half_release, value.release_half, value.busy);
    return {issue_text, ", ", fetch_text, ", ", cell_text};
  endfunction

  // comparison, on the values before each edge
  longint cycle = 0;
  longint issues = 0;
  longint cells = 0;
  longint fetches = 0;
  longint cell_starts = 0;
  longint credit_stalls = 0;
  longint row_stalls = 0;
  longint last_credit_issues = 0;
  longint empty_returns = 0;
  longint drains = 0;
  longint keep_drains = 0;
  longint keep_issues = 0;
  longint drained_cells = 0;
  longint flushes = 0;
  longint resets = 0;
  logic   reset_before = 1'b1;
  logic   draining_before = 1'b0;
  logic   keep_seen = 1'b0;

  task automatic finish_fail(input string reason);
    $display("FAIL correct_seq_tb: %s, cycle %0d", reason, cycle);
    $display("CORRECT SEQ FAIL");
    $fatal(1, "correction sequencer comparison failed");
  endtask

  // Stop at the first mismatch, because the designs' states part from there on.
  task automatic mismatch(input string what, input outputs_t expected);
    $display("  MISMATCH %s at cycle %0d (run %0d, %s): reset %b dsp_reset %b running %b draining %b half_ready %b half_bin %0d/%0d credit_return %b/%b result_valid %b output_open %b output_parity %b",
             what, cycle, run_index, regime_name[regime], clear, dsp_reset, running, draining, half_ready,
             half_bin[0], half_bin[1], credit_return, credit_return_new, result_valid, output_open, output_parity);
    $display("    release 2.0: %s", show(expected));
    $display("                 credits %0d row_valid %b drain_select %b keep %b", u_ref.credits, u_ref.row_valid,
             u_ref.drain_select, u_ref.keep);
    $display("    new:         %s", show(new_out));
    $display("                 credits %0d row_valid %b drain_select %b keep %b row_ready %b credits_left %b",
             u_new.credits, u_new.row_valid, u_new.drain_select, u_new.keep, u_new.row_ready, u_new.credits_left);
    finish_fail(what);
  endtask

  task automatic compare();
    outputs_t expected;
    logic     row_selected;
    logic     permit;

    cycle++;
    expected = ref_out;
`ifdef BREAK_EXPECTED
    if (issues == 1000) begin
      expected.issue_slot[0] = ~expected.issue_slot[0];
    end
`endif

    if (cycle > 2) begin
      // compare every output in every cycle
      if (new_out !== expected) begin
        mismatch("outputs differ", expected);
      end

      // the slice gates' row select is the valid row under the drain select, around every beat select
      if (new_row_selected !== (u_ref.row_valid & u_ref.drain_select)
          || (new_out.beat_select & ~new_row_selected) !== '0) begin
        mismatch("row select differs from the valid row under the drain select", expected);
      end

      // flag stimulus beyond the egress depth
      if (u_ref.credits > 5'(EGRESS_DEPTH) || u_ref.in_pipeline > 5'(EGRESS_DEPTH) || queue_count > EGRESS_DEPTH) begin
        mismatch("stimulus beyond the egress depth", expected);
      end
    end

    // count the cases
    row_selected = |(u_ref.row_valid & u_ref.drain_select);
    permit = running | u_ref.keep;
    if (ref_out.issue_valid === 1'b1) begin
      issues++;
      last_credit_issues += (u_ref.credits == 5'd1) ? 1 : 0;
      keep_issues += draining ? 1 : 0;
    end
    if (ref_out.half_release === 1'b1) begin
      cells++;
      drained_cells += draining ? 1 : 0;
    end
    if (ref_out.fetch_valid === 1'b1) begin
      fetches++;
    end
    if (ref_out.describe === 1'b1 && ref_out.describe_start === 1'b1) begin
      cell_starts++;
    end
    if (permit && row_selected && u_ref.credits == '0) begin
      credit_stalls++;
    end
    if (permit && !row_selected && u_ref.credits != '0) begin
      row_stalls++;
    end
    if (credit_return && u_ref.credits == '0) begin
      empty_returns++;
    end
    if (draining && !draining_before) begin
      drains++;
      keep_seen = 1'b0;
    end
    if (draining && u_ref.keep === 1'b1 && !keep_seen) begin
      keep_drains++;
      keep_seen = 1'b1;
    end
    if (flush) begin
      flushes++;
    end
    if (dsp_reset && !reset_before) begin
      resets++;
    end

    reset_before <= dsp_reset;
    draining_before <= draining;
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
        $display("  run %0d %s, seed %0d, latency %0d: cycle %0d, %0d issues, %0d cells, credit stalls %0d, row stalls %0d, drains %0d (%0d with keep)",
                 run_index, regime_name[regime], seed, latency, cycle, issues, cells, credit_stalls, row_stalls,
                 drains, keep_drains);
        run_cycle = 0;
        run_index++;
        runs_done <= run_index == REGIMES * SEEDS;
      end
    end
  end

  initial begin
    void'($value$plusargs("cycles=%d", cycles_per_run));
    void'($value$plusargs("seed=%d", base_seed));
    $display("correct_seq_tb: %0d regimes x %0d seeds of %0d cycles, %0d credits, %0d beats per cell",
             REGIMES, SEEDS, cycles_per_run, EGRESS_DEPTH, BEATS);
    wait (runs_done);

    // report the cases reached
    $display("  %0d cycles: %0d issues, %0d cells, %0d row fetches, %0d cells starting a slab", cycle, issues, cells,
             fetches, cell_starts);
    $display("  credit stalls at zero %0d cycles, issues on the last credit %0d, returns at zero credits %0d, row stalls %0d cycles",
             credit_stalls, last_credit_issues, empty_returns, row_stalls);
    $display("  %0d drains, %0d with keep (%0d beats, %0d cells finished), %0d drains ended, %0d data path resets",
             drains, keep_drains, keep_issues, drained_cells, flushes, resets);
    if (issues == 0 || cells == 0 || fetches == 0 || cell_starts == 0 || credit_stalls == 0 || last_credit_issues == 0
        || empty_returns == 0 || row_stalls == 0 || drains == 0 || keep_drains == 0 || keep_issues == 0
        || drained_cells == 0 || flushes == 0 || resets == 0) begin
      finish_fail("a case was never reached");
    end
    $display("PASS correct_seq_tb: %0d cycles, %0d issues and %0d cells compared", cycle, issues, cells);
    $display("CORRECT SEQ PASS");
    $finish;
  end

endmodule
