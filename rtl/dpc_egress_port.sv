// east port register with a skid entry
module dpc_egress_port
  import dpc_pkg::*;
#(
  parameter int WIDTH = 2 * SAMPLE_WIDTH
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   draining,

  // beat popped from the buffer at this edge, with its place in its cell
  input  logic                   pop,
  input  logic [WIDTH-1:0]       pop_data,
  input  logic [TUSER_WIDTH-1:0] pop_user,
  input  logic                   pop_first,
  input  logic                   pop_last,
  input  logic                   pop_parity,
  output logic                   pop_ready,

  // output stream
  output logic [WIDTH-1:0]       m_axis_tdata,
  output logic                   m_axis_tvalid,
  output logic                   m_axis_tlast,
  output logic [TUSER_WIDTH-1:0] m_axis_tuser,
  input  logic                   m_axis_tready,

  // beats and cells taken, and the cell on the port
  output logic                   taken,
  output logic                   output_open,
  output logic                   output_parity
);

  // skid entry: the beat popped while the port register is held
  logic                   skid_valid;
  logic [WIDTH-1:0]       skid_data;
  logic [TUSER_WIDTH-1:0] skid_user;
  logic                   skid_first;
  logic                   skid_last;
  logic                   skid_parity;

  // The skid entry takes every popped beat, so its load enable is a register's. Its valid flag
  // says whether that beat is still waiting.
  always_ff @(posedge clk) begin
    if (pop) begin
      skid_data <= pop_data;
      skid_user <= pop_user;
      skid_first <= pop_first;
      skid_last <= pop_last;
      skid_parity <= pop_parity;
    end
  end

  // A beat is popped only into an empty skid entry, and once draining no first beat moves onto
  // the port, as the egress presents no new cell while draining.
  assign pop_ready = ~skid_valid;

  // next contents of the port register when it is free, and when the sink stalls
  // Both come from registers alone, so m_axis_tready only selects between them at the flops.
  logic                   source_valid;
  logic [WIDTH-1:0]       source_data;
  logic [TUSER_WIDTH-1:0] source_user;
  logic                   source_first;
  logic                   source_last;
  logic                   source_parity;

  assign source_valid = skid_valid ? ~(draining & skid_first) : pop;
  assign source_data = skid_valid ? skid_data : pop_data;
  assign source_user = skid_valid ? skid_user : pop_user;
  assign source_first = skid_valid ? skid_first : pop_first;
  assign source_last = skid_valid ? skid_last : pop_last;
  assign source_parity = skid_valid ? skid_parity : pop_parity;

  logic                   free_valid;
  logic [WIDTH-1:0]       free_data;
  logic [TUSER_WIDTH-1:0] free_user;
  logic                   free_last;
  logic                   free_skid;
  logic                   free_open;
  logic                   free_parity;

  assign free_valid = source_valid;
  assign free_data = source_valid ? source_data : m_axis_tdata;
  assign free_user = source_valid ? source_user : m_axis_tuser;
  assign free_last = source_valid ? source_last : m_axis_tlast;
  assign free_skid = skid_valid & draining & skid_first;
  assign free_open = (source_valid & source_first) | (output_open & ~(m_axis_tvalid & m_axis_tlast));
  assign free_parity = (source_valid & source_first) ? source_parity : output_parity;

  logic                   held_valid;
  logic [WIDTH-1:0]       held_data;
  logic [TUSER_WIDTH-1:0] held_user;
  logic                   held_last;
  logic                   held_skid;
  logic                   held_open;
  logic                   held_parity;

  assign held_valid = m_axis_tvalid | source_valid;
  assign held_data = m_axis_tvalid ? m_axis_tdata : free_data;
  assign held_user = m_axis_tvalid ? m_axis_tuser : free_user;
  assign held_last = m_axis_tvalid ? m_axis_tlast : free_last;
  assign held_skid = m_axis_tvalid ? (skid_valid | pop) : free_skid;
  assign held_open = (~m_axis_tvalid & source_valid & source_first) | output_open;
  assign held_parity = (~m_axis_tvalid & source_valid & source_first) ? source_parity : output_parity;

  assign taken = m_axis_tvalid & m_axis_tready;

  always_ff @(posedge clk) begin
    if (reset) begin
      skid_valid <= 1'b0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
      output_open <= 1'b0;
      output_parity <= 1'b0;
    end else begin
      skid_valid <= m_axis_tready ? free_skid : held_skid;
      m_axis_tvalid <= m_axis_tready ? free_valid : held_valid;
      m_axis_tlast <= m_axis_tready ? free_last : held_last;
      output_open <= m_axis_tready ? free_open : held_open;
      output_parity <= m_axis_tready ? free_parity : held_parity;
    end
  end

  // port register
  always_ff @(posedge clk) begin
    m_axis_tdata <= m_axis_tready ? free_data : held_data;
    m_axis_tuser <= m_axis_tready ? free_user : held_user;
  end

endmodule
