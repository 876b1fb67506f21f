// stream egress
module dpc_egress
  import dpc_pkg::*;
(
  input  logic                         clk,
  input  logic                         reset,
  input  logic                         counter_reset,
  input  logic                         draining,

  // corrected beats
  input  logic                         push_valid,
  input  logic [2*SAMPLE_WIDTH-1:0]    push_data,

  // cell description, written with the cell's first beat issue
  input  logic                         describe,
  input  logic                         describe_parity,
  input  logic [3:0]                   describe_fold,
  input  logic [METRIC_WIDTH-1:0]      describe_metric,
  input  logic                         describe_start,

  // output stream
  output logic [2*SAMPLE_WIDTH-1:0]    m_axis_tdata,
  output logic                         m_axis_tvalid,
  output logic                         m_axis_tlast,
  output logic [TUSER_WIDTH-1:0]       m_axis_tuser,
  input  logic                         m_axis_tready,

  // state for the correction
  output logic                         credit_return,
  output logic                         output_open,
  output logic                         output_parity,

  output logic [31:0]                  cells_out,
  output logic                         active,
  output logic                         busy
);

  function automatic int count_width(input int value);
    int width;
    width = 1;
    while ((1 << width) <= value) begin
      width++;
    end
    return width;
  endfunction

  localparam int COUNT_WIDTH = count_width(EGRESS_DEPTH);

  // beat buffer, deep enough for every credit the correction holds
  // Both pointers are one-hot, so the read select into the output register is an AND-OR.
  logic [2*SAMPLE_WIDTH-1:0] entry [EGRESS_DEPTH];
  logic [EGRESS_DEPTH-1:0]   write_select;
  logic [EGRESS_DEPTH-1:0]   read_select;
  logic [COUNT_WIDTH-1:0]    count;
  logic [2*SAMPLE_WIDTH-1:0] head_data;

  for (genvar index = 0; index < EGRESS_DEPTH; index++) begin : buffer_entry
    always_ff @(posedge clk) begin
      if (push_valid && write_select[index]) begin
        entry[index] <= push_data;
      end
    end
  end

  always_comb begin
    head_data = '0;
    for (int index = 0; index < EGRESS_DEPTH; index++) begin
      head_data |= entry[index] & {(2*SAMPLE_WIDTH){read_select[index]}};
    end
  end

  // position of the next beat to present
  // Whole cells enter the buffer in order between flushes, so a beat counter and a cell parity
  // at the output side know each beat without flags in the buffer or its read select.
  logic [6:0] head_beat;
  logic       head_parity;
  logic       head_first;
  logic       head_last;

  assign head_first = head_beat == '0;
  assign head_last = head_beat == 7'(BEATS - 1);

  // pop into the port stage
  // The pop looks only at registers: the buffer count, the beat's place and the skid entry's flag.
  // Once draining, no first beat is popped, so only a cell already on its way out finishes.
  logic pop;
  logic pop_ready;
  logic taken;

  assign pop = (count != '0) & pop_ready & ~(draining & head_first);

  // buffer count
  logic [COUNT_WIDTH-1:0] count_kept;
  logic [COUNT_WIDTH-1:0] count_popped;

  assign count_kept = count + COUNT_WIDTH'(push_valid);
  assign count_popped = count_kept - COUNT_WIDTH'(1);

  always_ff @(posedge clk) begin
    if (reset) begin
      write_select <= EGRESS_DEPTH'(1);
      read_select <= EGRESS_DEPTH'(1);
      count <= '0;
    end else begin
      if (push_valid) begin
        write_select <= {write_select[EGRESS_DEPTH-2:0], write_select[EGRESS_DEPTH-1]};
      end
      if (pop) begin
        read_select <= {read_select[EGRESS_DEPTH-2:0], read_select[EGRESS_DEPTH-1]};
      end
      count <= pop ? count_popped : count_kept;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      head_beat <= '0;
      head_parity <= 1'b0;
    end else if (pop) begin
      head_beat <= head_last ? 7'd0 : head_beat + 1'b1;
      head_parity <= head_parity ^ head_last;
    end
  end

  // cell descriptions by parity
  logic [3:0]              fold [2];
  logic [METRIC_WIDTH-1:0] metric [2];
  logic                    start [2];

  always_ff @(posedge clk) begin
    if (describe) begin
      fold[describe_parity] <= describe_fold;
      metric[describe_parity] <= describe_metric;
      start[describe_parity] <= describe_start;
    end
  end

  // port register and skid entry
  logic [TUSER_WIDTH-1:0] head_user;

  assign head_user = head_last ? {metric[head_parity], fold[head_parity]}
                               : TUSER_WIDTH'(head_first & start[head_parity]);

  dpc_egress_port u_port (
    .clk           (clk),
    .reset         (reset),
    .draining      (draining),
    .pop           (pop),
    .pop_data      (head_data),
    .pop_user      (head_user),
    .pop_first     (head_first),
    .pop_last      (head_last),
    .pop_parity    (head_parity),
    .pop_ready     (pop_ready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .m_axis_tready (m_axis_tready),
    .taken         (taken),
    .output_open   (output_open),
    .output_parity (output_parity)
  );

  // return a credit for every beat taken
  always_ff @(posedge clk) begin
    if (reset) begin
      credit_return <= 1'b0;
    end else begin
      credit_return <= taken;
    end
  end

  // count cells one cycle after the last beat taken
  // The taken last beat is registered first, so that m_axis_tready reaches no adder. The count
  // steps in two halves. A flag, registered a step ahead, marks a low half of all ones and carries
  // into the high half in the same cycle, so every read of the count is exact.
  logic cell_taken;
  logic cells_carry;

  always_ff @(posedge clk) begin
    if (counter_reset) begin
      cell_taken <= 1'b0;
    end else begin
      cell_taken <= taken & m_axis_tlast;
    end
  end

  always_ff @(posedge clk) begin
    if (counter_reset) begin
      cells_out <= '0;
      cells_carry <= 1'b0;
    end else if (cell_taken) begin
      cells_out[15:0] <= cells_out[15:0] + 1'b1;
      cells_carry <= cells_out[15:0] == 16'hFFFE;
      if (cells_carry) begin
        cells_out[31:16] <= cells_out[31:16] + 1'b1;
      end
    end
  end

  assign active = (count != '0) | m_axis_tvalid | credit_return;
  assign busy = output_open | m_axis_tvalid;

endmodule
