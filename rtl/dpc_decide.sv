// fold decision
module dpc_decide
  import dpc_pkg::FOLDS, dpc_pkg::FOLD_LOW, dpc_pkg::METRIC_WIDTH;
#(
  parameter int TAG_WIDTH = 1,
  parameter int LANES = dpc_pkg::LANES
) (
  input  logic                                 clk,
  input  logic                                 reset,
  input  logic                                 metric_valid,
  input  logic                                 last_pass,
  input  logic [1:0]                           pass,
  input  logic [LANES-1:0][METRIC_WIDTH-1:0]   metric,
  input  logic [TAG_WIDTH-1:0]                 tag_in,
  output logic                                 decision_valid,
  output logic [3:0]                           fold,
  output logic [METRIC_WIDTH-1:0]              best_metric,
  output logic [TAG_WIDTH-1:0]                 tag_out
);

  localparam logic [METRIC_WIDTH-1:0] SIGN = {1'b1, {(METRIC_WIDTH-1){1'b0}}};

  // holding register
  // Pass q presents folds -6 + q*LANES upwards on lanes 0 to LANES-1, so entry e, the tree's leaf e,
  // always holds fold e - 6.
  logic [METRIC_WIDTH-1:0] held_metric [FOLDS];
  logic [TAG_WIDTH-1:0]    held_tag;
  logic                    held_valid;

  for (genvar entry = 0; entry < FOLDS; entry++) begin : hold
    always_ff @(posedge clk) begin
      if (metric_valid && pass == 2'(entry / LANES)) begin
        held_metric[entry] <= metric[entry % LANES];
      end
    end
  end

  always_ff @(posedge clk) begin
    if (metric_valid && last_pass) begin
      held_tag <= tag_in;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      held_valid <= 1'b0;
    end else begin
      held_valid <= metric_valid & last_pass;
    end
  end

  // compare tree, 12 to 6 to 3 to 2 to 1
  // Every comparison keeps the lower fold on its first input and takes the second only when it
  // is strictly greater, so of equal metrics the lowest fold wins (requirements, Decision and
  // correction). With both sign bits inverted, a >= b (signed) is the carry out of a + ~b + 1.
  localparam int STAGES = 4;

  function automatic int entries_at(input int stage);
    int count;
    count = FOLDS;
    for (int step = 0; step < stage; step++) begin
      count = (count + 1) / 2;
    end
    return count;
  endfunction

  for (genvar stage = 0; stage < STAGES; stage++) begin : compare_stage
    localparam int INPUTS = entries_at(stage);
    localparam int OUTPUTS = entries_at(stage + 1);

    logic [METRIC_WIDTH-1:0] input_metric [INPUTS];
    logic [3:0]              input_fold [INPUTS];
    logic [TAG_WIDTH-1:0]    input_tag;
    logic                    input_valid;
    logic [METRIC_WIDTH-1:0] winner_metric [OUTPUTS];
    logic [3:0]              winner_fold [OUTPUTS];
    logic [TAG_WIDTH-1:0]    winner_tag;
    logic                    winner_valid;

    if (stage == 0) begin : from_hold
      for (genvar entry = 0; entry < INPUTS; entry++) begin : leaf
        assign input_metric[entry] = held_metric[entry];
        assign input_fold[entry] = 4'(FOLD_LOW + entry);
      end
      assign input_tag = held_tag;
      assign input_valid = held_valid;
    end else begin : from_stage
      assign input_metric = compare_stage[stage-1].winner_metric;
      assign input_fold = compare_stage[stage-1].winner_fold;
      assign input_tag = compare_stage[stage-1].winner_tag;
      assign input_valid = compare_stage[stage-1].winner_valid;
    end

    logic [INPUTS/2-1:0] lower_wins;

    for (genvar pair = 0; pair < INPUTS / 2; pair++) begin : comparator
      // verilator lint_off PINCONNECTEMPTY
      dpc_prefix_add #(
        .WIDTH (METRIC_WIDTH)
      ) u_compare (
        .a         (input_metric[2*pair] ^ SIGN),
        .b         (~(input_metric[2*pair + 1] ^ SIGN)),
        .carry_in  (1'b1),
        .sum       (),
        .carry_out (lower_wins[pair])
      );
      // verilator lint_on PINCONNECTEMPTY
    end

    // register the first compare
    // Compare and select do not fit one cycle behind the holding register, so the first stage
    // registers its results with the metrics and selects a cycle later. Its folds are constants.
    logic [METRIC_WIDTH-1:0] compared_metric [INPUTS];
    logic [INPUTS/2-1:0]     compared_lower_wins;
    logic [TAG_WIDTH-1:0]    compared_tag;
    logic                    compared_valid;

    if (stage == 0) begin : compare_register
      always_ff @(posedge clk) begin
        if (input_valid) begin
          compared_metric <= input_metric;
          compared_lower_wins <= lower_wins;
          compared_tag <= input_tag;
        end
      end

      always_ff @(posedge clk) begin
        if (reset) begin
          compared_valid <= 1'b0;
        end else begin
          compared_valid <= input_valid;
        end
      end
    end else begin : compare_direct
      assign compared_metric = input_metric;
      assign compared_lower_wins = lower_wins;
      assign compared_tag = input_tag;
      assign compared_valid = input_valid;
    end

    // keep the winner of each pair
    for (genvar pair = 0; pair < INPUTS / 2; pair++) begin : selector
      always_ff @(posedge clk) begin
        if (compared_valid) begin
          winner_metric[pair] <= compared_lower_wins[pair] ? compared_metric[2*pair] : compared_metric[2*pair + 1];
          winner_fold[pair] <= compared_lower_wins[pair] ? input_fold[2*pair] : input_fold[2*pair + 1];
        end
      end
    end

    // carry an odd entry to the next stage
    if (INPUTS % 2 == 1) begin : odd_entry
      always_ff @(posedge clk) begin
        if (compared_valid) begin
          winner_metric[OUTPUTS-1] <= compared_metric[INPUTS-1];
          winner_fold[OUTPUTS-1] <= input_fold[INPUTS-1];
        end
      end
    end

    always_ff @(posedge clk) begin
      if (compared_valid) begin
        winner_tag <= compared_tag;
      end
    end

    always_ff @(posedge clk) begin
      if (reset) begin
        winner_valid <= 1'b0;
      end else begin
        winner_valid <= compared_valid;
      end
    end
  end

  // decision outputs
  assign decision_valid = compare_stage[STAGES-1].winner_valid;
  assign fold = compare_stage[STAGES-1].winner_fold[0];
  assign best_metric = compare_stage[STAGES-1].winner_metric[0];
  assign tag_out = compare_stage[STAGES-1].winner_tag;

endmodule
