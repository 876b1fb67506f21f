// fold decision unit test
module tb_decide #(
  parameter int LANES = 12
);
  import dpc_pkg::FOLDS, dpc_pkg::FOLD_LOW, dpc_pkg::DECIDE_LATENCY;

  localparam int PASSES = FOLDS / LANES;
  localparam int TAG_WIDTH = 5;
  localparam int CELLS = 3000;

  logic                  clk = 1'b0;
  logic                  reset = 1'b1;
  logic                  metric_valid = 1'b0;
  logic                  last_pass = 1'b0;
  logic [1:0]            pass = '0;
  logic [LANES-1:0][31:0] metric = '0;
  logic [TAG_WIDTH-1:0]  tag_in = '0;
  logic                  decision_valid;
  logic [3:0]            fold;
  logic [31:0]           best_metric;
  logic [TAG_WIDTH-1:0]  tag_out;

  always #5 clk = ~clk;

  dpc_decide #(
    .TAG_WIDTH (TAG_WIDTH),
    .LANES     (LANES)
  ) u_dut (
    .clk            (clk),
    .reset          (reset),
    .metric_valid   (metric_valid),
    .last_pass      (last_pass),
    .pass           (pass),
    .metric         (metric),
    .tag_in         (tag_in),
    .decision_valid (decision_valid),
    .fold           (fold),
    .best_metric    (best_metric),
    .tag_out        (tag_out)
  );

  // scoreboard
  typedef struct {
    logic [3:0]           fold;
    logic [31:0]          metric;
    logic [TAG_WIDTH-1:0] tag;
    longint               cycle;
  } expect_t;

  expect_t pending [$];
  longint  cycle = 0;
  int      errors = 0;
  int      checked = 0;
  int      sent = 0;
  int      tied = 0;
  int      fold_count [FOLDS];

  always @(posedge clk) begin
    cycle <= cycle + 1;
  end

  always @(negedge clk) begin
    if (decision_valid) begin
      expect_t entry;
      if (pending.size() == 0) begin
        errors++;
        $display("  unexpected decision_valid at cycle %0d", cycle);
      end else begin
        entry = pending.pop_front();
`ifdef BREAK_EXPECTED
        if (checked == 100) begin
          entry.fold = entry.fold + 1'b1;
        end
`endif
        checked++;
        if (fold !== entry.fold || best_metric !== entry.metric || tag_out !== entry.tag
            || cycle - entry.cycle != longint'(DECIDE_LATENCY)) begin
          errors++;
          if (errors <= 10) begin
            $display("  fold %0d metric %0d tag %0d after %0d cycles, expected fold %0d metric %0d tag %0d",
                     signed'(fold), signed'(best_metric), tag_out, cycle - entry.cycle, signed'(entry.fold),
                     signed'(entry.metric), entry.tag);
          end
        end
      end
    end
  end

  // metrics of one cell_index
  function automatic logic [31:0] random_metric(input int kind);
    case (kind)
      1: return 32'h8000_0000 + 32'($urandom % 4);
      2: return 32'h7FFF_FFFF - 32'($urandom % 4);
      3: return 32'($urandom % 5) - 32'd2;
      default: return $urandom;
    endcase
  endfunction

  task automatic send_cell(input int style);
    logic [31:0] values [FOLDS];
    expect_t     entry;
    int          best;
    int          ties;

    // style 0 random, 1 all equal, 2 repeated maximum, 3 extremes and values around zero
    for (int entry_index = 0; entry_index < FOLDS; entry_index++) begin
      case (style)
        1: values[entry_index] = (entry_index == 0) ? random_metric(0) : values[0];
        2: values[entry_index] = random_metric(0) >> ($urandom % 8);
        3: values[entry_index] = random_metric(1 + int'($urandom % 3));
        default: values[entry_index] = random_metric(0);
      endcase
    end
    if (style == 2) begin
      int copies;
      copies = 1 + int'($urandom % 4);
      for (int copy = 0; copy < copies; copy++) begin
        values[$urandom % FOLDS] = 32'h7000_0000;
      end
    end

    // golden: largest signed metric, ties to the lowest fold
    best = 0;
    for (int entry_index = 1; entry_index < FOLDS; entry_index++) begin
      if (signed'(values[entry_index]) > signed'(values[best])) begin
        best = entry_index;
      end
    end
    ties = 0;
    for (int entry_index = 0; entry_index < FOLDS; entry_index++) begin
      if (values[entry_index] == values[best]) begin
        ties++;
      end
    end
    if (ties > 1) begin
      tied++;
    end
    fold_count[best]++;

    // one metric_valid per pass, sometimes back to back
    for (int pass_index = 0; pass_index < PASSES; pass_index++) begin
      while ($urandom % 3 == 0) begin
        @(negedge clk);
        metric_valid = 1'b0;
        last_pass = 1'($urandom);
        pass = 2'($urandom);
        for (int lane = 0; lane < LANES; lane++) begin
          metric[lane] = $urandom;
        end
      end
      @(negedge clk);
      metric_valid = 1'b1;
      last_pass = pass_index == PASSES - 1;
      pass = 2'(pass_index);
      tag_in = TAG_WIDTH'($urandom);
      for (int lane = 0; lane < LANES; lane++) begin
        metric[lane] = values[pass_index * LANES + lane];
      end
    end
    entry.fold = 4'(FOLD_LOW + best);
    entry.metric = values[best];
    entry.tag = tag_in;
    entry.cycle = cycle;
    pending.push_back(entry);
    sent++;
  endtask

  initial begin
    $display("tb_decide: LANES %0d, %0d passes, latency %0d", LANES, PASSES, DECIDE_LATENCY);
    repeat (3) @(negedge clk);
    reset = 1'b0;

    for (int cell_index = 0; cell_index < CELLS; cell_index++) begin
      send_cell(cell_index % 4);
      if (cell_index % 1000 == 999) begin
        $display("  cells %0d: %0d checked, %0d with tied maxima, %0d errors", cell_index + 1, checked, tied, errors);
      end
    end

    @(negedge clk);
    metric_valid = 1'b0;
    repeat (DECIDE_LATENCY + 2) @(negedge clk);
    for (int entry_index = 0; entry_index < FOLDS; entry_index++) begin
      if (fold_count[entry_index] == 0) begin
        errors++;
        $display("  fold %0d never won", FOLD_LOW + entry_index);
      end
    end
    if (errors == 0 && checked == sent && pending.size() == 0 && tied > 0) begin
      $display("PASS tb_decide LANES=%0d: %0d decisions checked, %0d with tied maxima", LANES, checked, tied);
      $finish;
    end else begin
      $display("FAIL tb_decide LANES=%0d: %0d errors, %0d of %0d decisions checked", LANES, errors, checked, sent);
      $fatal(1);
    end
  end

endmodule
