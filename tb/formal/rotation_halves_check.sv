// rotation halves check
module rotation_halves_check
  import dpc_pkg::*;
(
  input logic                              clk,
  input logic                              dsp_reset,
  input logic                              flush,
  input logic                              running,
  input logic                              cell_start,
  input logic                              decision_valid,
  input logic [3:0]                        decision_fold,
  input logic [METRIC_WIDTH-1:0]           decision_metric,
  input logic [BIN_WIDTH-1:0]              decision_bin,
  input logic                              half_release,
  input logic                              release_half,
  input logic [SLOTS-1:0][PHASE_WIDTH-1:0] slot_time,
  input logic                              read_half,
  input logic [3:0]                        read_slot
);

  logic clear;

  assign clear = dsp_reset | flush;

  // queue and table, wired as in the top
  logic                 rotation_start;
  logic [3:0]           rotation_fold;
  logic [BIN_WIDTH-1:0] rotation_bin;
  logic                 rotation_half;
  logic                 rotation_done;
  logic                 rotation_active;
  logic [1:0]           half_ready;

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
    .half_ready       (half_ready),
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
    .read_cosine (),
    .read_sine   ()
  );

  // start from a data path reset
  logic started = 1'b0;

  always_ff @(posedge clk) begin
    started <= 1'b1;
  end

  // The run control flushes only after a drain, with the data path stopped and no fill running.
  // The correction releases only a ready half, after the last beat that it read from it.
  always_comb begin
    if (!started) begin
      assume (dsp_reset);
    end
    if (flush) begin
      assume (!running && !rotation_active);
    end
    if (half_release) begin
      assume (half_ready[release_half]);
    end
  end

  // track fills and the entries written since each half was emptied
  logic                  write;
  logic [3:0]            write_slot;
  logic                  write_half;
  logic                  fill_active;
  logic                  fill_half;
  logic [1:0][SLOTS-1:0] written;

  assign write = u_rotation_table.rom_valid;
  assign write_slot = u_rotation_table.write_slot;
  assign write_half = u_rotation_table.half;

  always_ff @(posedge clk) begin
    if (clear) begin
      fill_active <= 1'b0;
      written <= '0;
    end else begin
      if (write && fill_active) begin
        written[fill_half][write_slot] <= 1'b1;
      end
      if (rotation_start) begin
        fill_active <= 1'b1;
        fill_half <= rotation_half;
        written[rotation_half] <= '0;
      end else if (rotation_done) begin
        fill_active <= 1'b0;
      end
    end
  end

  // A ready half has all twelve entries written since it was emptied.
  always_comb begin
    if (started) begin
      for (int half = 0; half < 2; half++) begin
        if (half_ready[half]) begin
          assert (written[half] == '1);
        end
      end
    end
  end

`ifdef FILL_WRITES
  // The table is written only inside a fill, into the half and slot that the fill has reached.
  always_comb begin
    if (started && write) begin
      assert (fill_active && write_half == fill_half && write_slot < 4'(SLOTS));
    end
  end
`endif

endmodule
