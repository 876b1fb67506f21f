// decision gate hold check
module decision_gate_check
  import dpc_pkg::*;
#(
  parameter int HOLD = 9
) (
  input logic                                  clk,
  input logic                                  dsp_reset,
  input logic                                  flush,
  input logic                                  running,
  input logic                                  cell_start,
  input logic                                  metric_valid,
  input logic                                  metric_last_pass,
  input logic [1:0]                            metric_pass,
  input logic [LANES-1:0][METRIC_WIDTH-1:0]    metric,
  input logic [BIN_WIDTH-1:0]                  metric_bin,
  input logic                                  half_release,
  input logic                                  release_half,
  input logic [SLOTS-1:0][PHASE_WIDTH-1:0]     slot_time,
  input logic                                  issue_valid,
  input logic [2:0]                            issue_slice,
  input logic                                  issue_half,
  input logic [3:0]                            issue_slot,
  input logic [SLICES-1:0][2*SAMPLE_WIDTH-1:0] slice_beat
);

  // The units run on the free clock. If every flop behind the gate is idle whenever the gate is
  // closed, an edge in a closed cycle loads nothing, so the gated and the free-running units agree.
  logic clear;
  logic decision_hold;
  logic gate_enable;
  logic rotation_start;
  logic rotation_active;

  assign clear = dsp_reset | flush;

  // The gate opens on its own copies of the reset and the flush. The reset's copy asserts with the
  // reset and releases one edge after it.
  logic reset_copy = 1'b1;

  always_ff @(posedge clk) begin
    reset_copy <= dsp_reset;
  end

  assign gate_enable = dsp_reset | reset_copy | flush | decision_hold;

  dpc_gate_hold #(
    .CYCLES (HOLD)
  ) u_decision_hold (
    .clk     (clk),
    .reset   (dsp_reset),
    .trigger (metric_valid | rotation_start | rotation_active | issue_valid),
    .active  (decision_hold)
  );

  // units behind the decision gate, wired as in the top
  logic                         decision_valid;
  logic [3:0]                   decision_fold;
  logic [METRIC_WIDTH-1:0]      decision_metric;
  logic [BIN_WIDTH-1:0]         decision_bin;
  logic [3:0]                   rotation_fold;
  logic [BIN_WIDTH-1:0]         rotation_bin;
  logic                         rotation_half;
  logic                         rotation_done;
  logic                         read_half;
  logic [3:0]                   read_slot;
  logic [TRIG_WIDTH-1:0]        read_cosine;
  logic [TRIG_WIDTH-1:0]        read_sine;
  logic                         correct_valid;
  logic [SAMPLE_WIDTH-1:0]      correct_first;
  logic [SAMPLE_WIDTH-1:0]      correct_second;
  logic [TRIG_WIDTH-1:0]        correct_cosine;
  logic [TRIG_WIDTH-1:0]        correct_sine;

  dpc_decide #(
    .TAG_WIDTH (BIN_WIDTH)
  ) u_decide (
    .clk            (clk),
    .reset          (dsp_reset),
    .metric_valid   (metric_valid),
    .last_pass      (metric_last_pass),
    .pass           (metric_pass),
    .metric         (metric),
    .tag_in         (metric_bin),
    .decision_valid (decision_valid),
    .fold           (decision_fold),
    .best_metric    (decision_metric),
    .tag_out        (decision_bin)
  );

  dpc_decision_queue u_decision_queue (
    .clk              (clk),
    .reset            (clear),
    .running          (running),
    .cell_start       (cell_start),
    .credit_available (),
    .decision_valid   (decision_valid),
    .decision_fold    (decision_fold),
    .decision_metric  (decision_metric),
    .decision_bin     (decision_bin),
    .rotation_start   (rotation_start),
    .rotation_fold    (rotation_fold),
    .rotation_bin     (rotation_bin),
    .rotation_half    (rotation_half),
    .rotation_done    (rotation_done),
    .rotation_active  (rotation_active),
    .half_ready       (),
    .half_fold        (),
    .half_metric      (),
    .half_bin         (),
    .half_release     (half_release),
    .release_half     (release_half),
    .cells_pending    ()
  );

  dpc_rotation_table u_rotation_table (
    .clk         (clk),
    .reset       (dsp_reset),
    .start       (rotation_start),
    .start_fold  (rotation_fold),
    .start_bin   (rotation_bin),
    .start_half  (rotation_half),
    .slot_time   (slot_time),
    .busy        (),
    .done        (rotation_done),
    .read_half   (read_half),
    .read_slot   (read_slot),
    .read_cosine (read_cosine),
    .read_sine   (read_sine)
  );

  dpc_correct_feed u_correct_feed (
    .clk           (clk),
    .reset         (dsp_reset),
    .issue_valid   (issue_valid),
    .issue_slice   (issue_slice),
    .issue_half    (issue_half),
    .issue_slot    (issue_slot),
    .slice_beat    (slice_beat),
    .read_half     (read_half),
    .read_slot     (read_slot),
    .read_cosine   (read_cosine),
    .read_sine     (read_sine),
    .operand_valid (correct_valid),
    .first_sample  (correct_first),
    .second_sample (correct_second),
    .cosine        (correct_cosine),
    .sine          (correct_sine)
  );

  dpc_correct u_correct (
    .clk           (clk),
    .reset         (dsp_reset),
    .in_valid      (correct_valid),
    .first_sample  (correct_first),
    .second_sample (correct_second),
    .cosine        (correct_cosine),
    .sine          (correct_sine),
    .out_valid     (),
    .first_result  (),
    .second_result ()
  );

  // start from a data path reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The run control flushes only after a drain, with the data path stopped and no fill running.
  always_comb begin
    if (!started) begin
      assume (dsp_reset);
    end
    if (flush) begin
      assume (!running && !rotation_active);
    end
  end

  // valid and control flops behind the gate
  logic [19:0] busy_flops;

  assign busy_flops = {
    u_decide.held_valid,
    u_decide.compare_stage[0].compared_valid,
    u_decide.compare_stage[0].winner_valid,
    u_decide.compare_stage[1].winner_valid,
    u_decide.compare_stage[2].winner_valid,
    u_decide.compare_stage[3].winner_valid,
    u_rotation_table.issuing,
    u_rotation_table.rom_valid,
    u_rotation_table.busy,
    u_rotation_table.done,
    u_rotation_table.u_phase_gen.lookup_valid,
    u_rotation_table.u_phase_gen.difference_valid,
    u_rotation_table.u_phase_gen.base_valid,
    u_rotation_table.u_phase_gen.out_valid,
    u_correct_feed.beat_valid,
    u_correct_feed.operand_valid,
    u_correct.input_valid,
    u_correct.split_valid,
    u_correct.shifted_valid,
    u_correct.out_valid
  };

  always_ff @(posedge clk) begin
    if (started && !gate_enable) begin
      assert (busy_flops == '0);
    end
  end

endmodule
