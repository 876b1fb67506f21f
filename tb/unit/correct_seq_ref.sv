// release 2.0 correction sequencer, reference of the comparison bench
// verilator lint_off DECLFILENAME
module dpc_correct_seq_ref
  import dpc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         running,
  input  logic                         draining,

  // cells ready in the rotation halves
  input  logic [1:0]                   half_ready,
  input  logic [1:0][3:0]              half_fold,
  input  logic [1:0][METRIC_WIDTH-1:0] half_metric,
  input  logic [1:0][BIN_WIDTH-1:0]    half_bin,
  output logic                         half_release,
  output logic                         release_half,

  // row reads
  output logic                         fetch_valid,
  output logic [2:0]                   fetch_slice,
  output logic [ADDR_WIDTH-1:0]        fetch_address,
  output logic                         fetch_bank,
  output logic                         fetch_release,

  // beat issue
  output logic [SLICES-1:0]            beat_select,
  output logic [1:0]                   beat_index,
  output logic                         issue_valid,
  output logic [2:0]                   issue_slice,
  output logic                         issue_half,
  output logic [3:0]                   issue_slot,

  // cell description for the egress
  output logic                         describe,
  output logic                         describe_parity,
  output logic [3:0]                   describe_fold,
  output logic [METRIC_WIDTH-1:0]      describe_metric,
  output logic                         describe_start,

  // egress state
  input  logic                         credit_return,
  input  logic                         result_valid,
  input  logic                         output_open,
  input  logic                         output_parity,

  output logic                         busy
);

  localparam logic [4:0] CREDITS = 5'(EGRESS_DEPTH);

  // drain keep
  // During a drain only the cell already on the output goes on, with its rows read and its
  // rotation half held. The egress view is registered, so mid_cell stops it at the cell's end.
  logic mid_cell;
  logic parity;
  logic keep_output;
  logic keep;
  logic drain_half;

  always_ff @(posedge clk) begin
    if (reset) begin
      keep_output <= 1'b0;
    end else begin
      keep_output <= draining & output_open & (output_parity == parity);
    end
  end

  assign keep = keep_output & mid_cell;

  // row register states: read requested, read data arriving, then valid until the fourth beat
  logic [SLICES-1:0] row_requested;
  logic [SLICES-1:0] row_fetched;
  logic [SLICES-1:0] row_valid;
  logic [7:0]        row_busy;

  // Slice numbers past the last count as busy, so the fetch select is defined at any index.
  assign row_busy = {{(8 - SLICES){1'b1}}, row_requested | row_fetched | row_valid};

  // row reads in channel order, up to six rows ahead of the beats
  // The read request leaves here from registers, one cycle after it is decided.
  logic       next_half;
  logic [2:0] next_slice;
  logic [1:0] next_group;
  logic       correction_bank;
  logic       fetch_permit;
  logic       fetch;
  logic       fetch_last;

  assign fetch_permit = running | (keep & (next_half == drain_half));
  assign fetch = fetch_permit & half_ready[next_half] & ~row_busy[next_slice];
  assign fetch_last = (next_slice == 3'(SLICES - 1)) & (next_group == 2'(ROWS_PER_SLICE - 1));

  // The bank pointer moves after the last row of cell 63, so at the first row of the next slab.
  always_ff @(posedge clk) begin
    if (reset) begin
      next_half <= 1'b0;
      next_slice <= '0;
      next_group <= '0;
      correction_bank <= 1'b0;
    end else if (fetch) begin
      next_slice <= (next_slice == 3'(SLICES - 1)) ? 3'd0 : next_slice + 1'b1;
      if (next_slice == 3'(SLICES - 1)) begin
        next_group <= next_group + 1'b1;
      end
      if (fetch_last) begin
        next_half <= ~next_half;
        correction_bank <= correction_bank ^ (half_bin[next_half] == BIN_WIDTH'(CELLS - 1));
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      fetch_valid <= 1'b0;
    end else begin
      fetch_valid <= fetch;
    end
  end

  always_ff @(posedge clk) begin
    if (fetch) begin
      fetch_slice <= next_slice;
      fetch_address <= {half_bin[next_half], next_group};
      fetch_bank <= correction_bank;
      fetch_release <= fetch_last;
    end
  end

  // beats in channel order, four per row
  // The slice is kept one-hot as well, so the row-valid select ahead of the credit count is short.
  logic [2:0]        drain_slice;
  logic [SLICES-1:0] drain_select;
  logic [1:0]        drain_group;
  logic [1:0]        drain_beat;
  logic [4:0]        credits;
  logic              row_done;
  logic              issue_first;
  logic              issue_last;

  assign issue_valid = (|(row_valid & drain_select)) & (credits != '0) & (running | keep);
  assign row_done = issue_valid & (drain_beat == 2'd3);
  assign issue_first = (drain_beat == 2'd0) & drain_select[0] & (drain_group == 2'd0);
  assign issue_last = row_done & drain_select[SLICES-1] & (drain_group == 2'(ROWS_PER_SLICE - 1));
  assign issue_slice = drain_slice;
  assign issue_half = drain_half;
  assign issue_slot = 4'(3 * drain_group) + 4'(drain_slice[2:1]);
  assign beat_index = drain_beat;
  assign beat_select = {SLICES{issue_valid}} & drain_select;

  for (genvar slice = 0; slice < SLICES; slice++) begin : row_state
    assign row_requested[slice] = fetch_valid & (fetch_slice == 3'(slice));

    always_ff @(posedge clk) begin
      if (reset) begin
        row_fetched[slice] <= 1'b0;
        row_valid[slice] <= 1'b0;
      end else begin
        row_fetched[slice] <= row_requested[slice];
        if (row_fetched[slice]) begin
          row_valid[slice] <= 1'b1;
        end else if (row_done && drain_select[slice]) begin
          row_valid[slice] <= 1'b0;
        end
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      drain_slice <= '0;
      drain_select <= SLICES'(1);
      drain_group <= '0;
      drain_beat <= '0;
      drain_half <= 1'b0;
      parity <= 1'b0;
      mid_cell <= 1'b0;
    end else if (issue_valid) begin
      drain_beat <= drain_beat + 1'b1;
      if (row_done) begin
        drain_slice <= drain_select[SLICES-1] ? 3'd0 : drain_slice + 1'b1;
        drain_select <= {drain_select[SLICES-2:0], drain_select[SLICES-1]};
        if (drain_select[SLICES-1]) begin
          drain_group <= drain_group + 1'b1;
        end
      end
      if (issue_last) begin
        drain_half <= ~drain_half;
        parity <= ~parity;
      end

      // Set and clear mid_cell in one expression, because an if chain on two exclusive conditions
      // leaves an x default in the equivalence reference.
      mid_cell <= (mid_cell | issue_first) & ~issue_last;
    end
  end

  assign half_release = issue_last;
  assign release_half = drain_half;

  // describe the cell with its first beat
  assign describe = issue_valid & issue_first;
  assign describe_parity = parity;
  assign describe_fold = half_fold[drain_half];
  assign describe_metric = half_metric[drain_half];
  assign describe_start = half_bin[drain_half] == '0;

  // count egress credits and beats in the correction pipeline
  logic [4:0] in_pipeline;
  logic       issued;

  always_ff @(posedge clk) begin
    if (reset) begin
      credits <= CREDITS;
      issued <= 1'b0;
      in_pipeline <= '0;
    end else begin
      credits <= credits - 5'(issue_valid) + 5'(credit_return);
      issued <= issue_valid;
      in_pipeline <= in_pipeline + 5'(issued) - 5'(result_valid);
    end
  end

  assign busy = (in_pipeline != '0) | issued | keep;

endmodule
