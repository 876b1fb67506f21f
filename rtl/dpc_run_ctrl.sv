// data path run control
module dpc_run_ctrl (
  input  logic clk,
  input  logic reset,
  input  logic enable,
  input  logic quiet,
  output logic idle,
  output logic running,
  output logic draining,
  output logic flush,
  output logic gate_flush
);

  // one-hot state: idle, running, draining, then one flush cycle back to idle
  // A new enable is taken only in idle, so a quick re-enable waits for the drain and the flush.
  always_ff @(posedge clk) begin
    if (reset) begin
      idle <= 1'b1;
      running <= 1'b0;
      draining <= 1'b0;
      flush <= 1'b0;
    end else begin
      idle <= (idle & ~enable) | flush;
      running <= (idle | running) & enable;
      draining <= (running & ~enable) | (draining & ~quiet);
      flush <= draining & quiet;
    end
  end

  // a copy of the flush for the clock gates' enables alone, off the load of the clear's tree
  always_ff @(posedge clk) begin
    if (reset) begin
      gate_flush <= 1'b0;
    end else begin
      gate_flush <= draining & quiet;
    end
  end

endmodule
