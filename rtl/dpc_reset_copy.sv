// reset copy for the clock gates
module dpc_reset_copy (
  input  logic clk,
  input  logic async_reset_n,
  input  logic reset_n,
  output logic copy_n
);

  // Assert with the reset at once and release one edge after the synchronized reset, so that the
  // gates' enables see a flop of their own and not the reset tree's load.
  always_ff @(posedge clk or negedge async_reset_n) begin
    if (!async_reset_n) begin
      copy_n <= 1'b0;
    end else begin
      copy_n <= reset_n;
    end
  end

endmodule
