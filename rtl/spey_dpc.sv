// spey-dpc top level
module spey_dpc (
  input  logic         clk_dsp,
  input  logic         clk_fab,
  input  logic         rst_dsp_n,
  input  logic         rst_fab_n,

  // ingress, west
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,

  // egress, east
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [35:0]  m_axis_tuser,
  input  logic         m_axis_tready,

  // register port, south
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic [2:0]   ahb_hsize,
  input  logic         ahb_hwrite,
  input  logic         ahb_hready,
  input  logic [31:0]  ahb_hwdata,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hreadyout,
  output logic         ahb_hresp,

  // test, south
  input  logic         scan_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [15:0]  scan_out
);

  import dpc_pkg::*;

  // resets
  // The register port sees the data path reset through its own synchronizer, for the sticky
  // status bit.
  logic dsp_reset_n;
  logic dsp_reset_seen_n;
  logic dsp_reset;
  logic fab_reset;

  dpc_reset_sync u_dsp_reset_sync (
    .clk           (clk_dsp),
    .async_reset_n (rst_dsp_n),
    .reset_n       (dsp_reset_n)
  );

  dpc_reset_sync u_dsp_reset_seen (
    .clk           (clk_fab),
    .async_reset_n (rst_dsp_n),
    .reset_n       (dsp_reset_seen_n)
  );

  // the clock gates' own copy of the data path reset
  logic gate_reset_n;

  dpc_reset_copy u_gate_reset (
    .clk           (clk_dsp),
    .async_reset_n (rst_dsp_n),
    .reset_n       (dsp_reset_n),
    .copy_n        (gate_reset_n)
  );

  assign dsp_reset = ~dsp_reset_n & ~scan_mode;
  assign fab_reset = ~rst_fab_n & ~scan_mode;

  // scan chains are stitched in the layout
  assign scan_out = '0;

  // register port
  logic                   enable_fab;
  logic [SHIFT_WIDTH-1:0] shift;
  logic [SLOTS-1:0][15:0] slot_time;
  logic [PAIRS-1:0][7:0]  pair_first;
  logic [PAIRS-1:0][7:0]  pair_second;
  logic                   idle_fab;
  logic                   running_fab;
  logic [2:0][31:0]       counts_dsp;
  logic [2:0][31:0]       counts_fab;

  dpc_ahb_regs u_regs (
    .clk              (clk_fab),
    .reset            (fab_reset),
    .ahb_hsel         (ahb_hsel),
    .ahb_haddr        (ahb_haddr),
    .ahb_htrans       (ahb_htrans),
    .ahb_hsize        (ahb_hsize),
    .ahb_hwrite       (ahb_hwrite),
    .ahb_hready       (ahb_hready),
    .ahb_hwdata       (ahb_hwdata),
    .ahb_hrdata       (ahb_hrdata),
    .ahb_hreadyout    (ahb_hreadyout),
    .ahb_hresp        (ahb_hresp),
    .dsp_idle         (idle_fab),
    .dsp_running      (running_fab),
    .dsp_reset_active (~dsp_reset_seen_n),
    .counts           (counts_fab),
    .enable           (enable_fab),
    .shift            (shift),
    .slot_time        (slot_time),
    .pair_first       (pair_first),
    .pair_second      (pair_second)
  );

  // crossings
  // Configuration changes only while the data path is idle and disabled, so it is used directly.
  logic enable;
  logic idle;
  logic running;
  logic draining;
  logic flush;

  dpc_sync u_enable_sync (
    .clk      (clk_dsp),
    .reset    (dsp_reset),
    .async_in (enable_fab),
    .sync_out (enable)
  );

  dpc_sync u_idle_sync (
    .clk      (clk_fab),
    .reset    (fab_reset),
    .async_in (idle),
    .sync_out (idle_fab)
  );

  dpc_sync u_running_sync (
    .clk      (clk_fab),
    .reset    (fab_reset),
    .async_in (running),
    .sync_out (running_fab)
  );

  dpc_counter_mirror #(
    .COUNTERS (3)
  ) u_counter_mirror (
    .dsp_clk    (clk_dsp),
    .dsp_counts (counts_dsp),
    .fab_clk    (clk_fab),
    .fab_reset  (fab_reset),
    .fab_counts (counts_fab)
  );

  // run control
  // The end of a drain clears every pointer and ownership flag, as the data path reset does.
  logic quiet;
  logic clear;
  logic gate_flush;
  logic gate_clear;

  dpc_run_ctrl u_run_ctrl (
    .clk        (clk_dsp),
    .reset      (dsp_reset),
    .enable     (enable),
    .quiet      (quiet),
    .idle       (idle),
    .running    (running),
    .draining   (draining),
    .flush      (flush),
    .gate_flush (gate_flush)
  );

  assign clear = dsp_reset | flush;

  // The clock gates open on copies of the reset and the flush, whose flops drive little else. The
  // reset's copy releases one edge after the data path reset, so the gates stay open a cycle longer.
  assign gate_clear = (~gate_reset_n & ~scan_mode) | gate_flush;

  // ingress
  logic                  write_valid;
  logic [2:0]            write_slice;
  logic [ADDR_WIDTH-1:0] write_address;
  logic                  write_bank;
  logic                  write_last;
  logic [ROW_WIDTH-1:0]  write_data;
  logic                  write_grant;
  logic [31:0]           slabs_in;
  logic [31:0]           framing_errors;
  logic [31:0]           cells_out;

  dpc_ingress u_ingress (
    .clk            (clk_dsp),
    .reset          (dsp_reset),
    .running        (running),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tlast   (s_axis_tlast),
    .s_axis_tuser   (s_axis_tuser),
    .s_axis_tready  (s_axis_tready),
    .write_valid    (write_valid),
    .write_slice    (write_slice),
    .write_address  (write_address),
    .write_bank     (write_bank),
    .write_last     (write_last),
    .write_data     (write_data),
    .write_grant    (write_grant),
    .slabs_in       (slabs_in),
    .framing_errors (framing_errors)
  );

  assign counts_dsp = {framing_errors, slabs_in, cells_out};

  // slab control
  logic                                   fetch_valid;
  logic [2:0]                             fetch_slice;
  logic [ADDR_WIDTH-1:0]                  fetch_address;
  logic                                   fetch_bank;
  logic                                   fetch_release;
  logic [1:0]                             buffer_full;
  logic [1:0][BIN_WIDTH-1:0]              buffer_bin;
  logic                                   buffer_release;
  logic                                   release_buffer;
  logic [SLICES-1:0][1:0]                 macro_enable;
  logic [SLICES-1:0][1:0]                 macro_write;
  logic [SLICES-1:0][1:0][ADDR_WIDTH-1:0] macro_address;
  logic [SLICES-1:0]                      load_capture;
  logic [SLICES-1:0][1:0]                 load_row;
  logic                                   load_buffer;
  logic                                   load_bank;
  logic [SLICES-1:0]                      row_capture;
  logic                                   row_bank;
  logic                                   load_busy;

  dpc_slab_ctrl u_slab_ctrl (
    .clk            (clk_dsp),
    .reset          (clear),
    .running        (running),
    .write_valid    (write_valid),
    .write_slice    (write_slice),
    .write_address  (write_address),
    .write_bank     (write_bank),
    .write_last     (write_last),
    .write_grant    (write_grant),
    .fetch_valid    (fetch_valid),
    .fetch_slice    (fetch_slice),
    .fetch_address  (fetch_address),
    .fetch_bank     (fetch_bank),
    .fetch_release  (fetch_release),
    .buffer_full    (buffer_full),
    .buffer_bin     (buffer_bin),
    .buffer_release (buffer_release),
    .release_buffer (release_buffer),
    .macro_enable   (macro_enable),
    .macro_write    (macro_write),
    .macro_address  (macro_address),
    .load_capture   (load_capture),
    .load_row       (load_row),
    .load_buffer    (load_buffer),
    .load_bank      (load_bank),
    .row_capture    (row_capture),
    .row_bank       (row_bank),
    .load_busy      (load_busy)
  );

  // slab slices, each behind its own clock gate
  logic                                  index_valid;
  logic [5:0]                            first_index;
  logic [5:0]                            second_index;
  logic                                  select_valid;
  logic [SLICES-1:0][SAMPLE_WIDTH-1:0]   first_candidate;
  logic [SLICES-1:0][SAMPLE_WIDTH-1:0]   second_candidate;
  logic [SLICES-1:0]                     beat_select;
  logic [SLICES-1:0]                     row_selected;
  logic [1:0]                            beat_index;
  logic [SLICES-1:0][2*SAMPLE_WIDTH-1:0] slice_beat;

  for (genvar slice = 0; slice < SLICES; slice++) begin : slab_slice
    logic gate_enable;
    logic gated_clk;

    // A slice's gate opens while its valid row is selected for beats, a flop-only superset of its
    // beat select: the beat select's credit and run terms came too late for the gate, and every
    // flop behind the gate loads only with its own enable, so an open cycle without a beat
    // changes nothing.
    assign gate_enable = gate_clear | load_capture[slice] | row_capture[slice] | index_valid
                       | select_valid | row_selected[slice];

    dpc_clock_gate u_gate (
      .clk         (clk_dsp),
      .enable      (gate_enable),
      .test_enable (scan_mode),
      .gated_clk   (gated_clk)
    );

    dpc_slab_slice u_slice (
      .clk              (clk_dsp),
      .gated_clk        (gated_clk),
      .macro_enable     (macro_enable[slice]),
      .macro_write      (macro_write[slice]),
      .macro_address    (macro_address[slice]),
      .write_data       (write_data),
      .load_capture     (load_capture[slice]),
      .load_row         (load_row[slice]),
      .load_buffer      (load_buffer),
      .load_bank        (load_bank),
      .row_capture      (row_capture[slice]),
      .row_bank         (row_bank),
      .index_valid      (index_valid),
      .first_index      (first_index),
      .second_index     (second_index),
      .select_valid     (select_valid),
      .first_candidate  (first_candidate[slice]),
      .second_candidate (second_candidate[slice]),
      .beat_select      (beat_select[slice]),
      .beat_index       (beat_index),
      .correction_beat  (slice_beat[slice])
    );
  end

  // pair path gate
  // The gate stays open until the last issued pair has left the pair product and phase generator.
  localparam int PAIR_PATH_DEPTH = 5 + PAIR_PRODUCT_LATENCY
                                 + ((PHASE_GEN_LATENCY > PAIR_PRODUCT_LATENCY + 3)
                                    ? PHASE_GEN_LATENCY - PAIR_PRODUCT_LATENCY - 3 : 0);

  logic pair_active;
  logic pair_hold;
  logic pair_clk;

  dpc_gate_hold #(
    .CYCLES (PAIR_PATH_DEPTH + 2)
  ) u_pair_hold (
    .clk     (clk_dsp),
    .reset   (dsp_reset),
    .trigger (pair_active),
    .active  (pair_hold)
  );

  dpc_clock_gate u_pair_gate (
    .clk         (clk_dsp),
    .enable      (gate_clear | pair_hold),
    .test_enable (scan_mode),
    .gated_clk   (pair_clk)
  );

  // pair sequencer, pair product and phase generator
  logic                            credit_available;
  logic                            cell_start;
  logic                            operand_valid;
  logic [SAMPLE_WIDTH-1:0]         first_sample;
  logic [SAMPLE_WIDTH-1:0]         second_sample;
  logic                            phase_valid;
  logic [BIN_WIDTH-1:0]            phase_bin;
  logic [3:0]                      first_slot;
  logic [3:0]                      second_slot;
  logic signed [4:0]               fold_base;
  logic                            lane_first;
  logic                            lane_last;
  logic [1:0]                      pass_number;
  logic                            pass_last;
  logic [BIN_WIDTH-1:0]            pass_bin;

  dpc_pair_seq u_pair_seq (
    .clk              (clk_dsp),
    .gated_clk        (pair_clk),
    .reset            (clear),
    .running          (running),
    .buffer_full      (buffer_full),
    .buffer_bin       (buffer_bin),
    .buffer_release   (buffer_release),
    .release_buffer   (release_buffer),
    .credit_available (credit_available),
    .cell_start       (cell_start),
    .pair_first       (pair_first),
    .pair_second      (pair_second),
    .index_valid      (index_valid),
    .first_index      (first_index),
    .second_index     (second_index),
    .select_valid     (select_valid),
    .first_candidate  (first_candidate),
    .second_candidate (second_candidate),
    .operand_valid    (operand_valid),
    .first_sample     (first_sample),
    .second_sample    (second_sample),
    .phase_valid      (phase_valid),
    .phase_bin        (phase_bin),
    .first_slot       (first_slot),
    .second_slot      (second_slot),
    .fold_base        (fold_base),
    .lane_first       (lane_first),
    .lane_last        (lane_last),
    .pass_number      (pass_number),
    .pass_last        (pass_last),
    .pass_bin         (pass_bin),
    .active           (pair_active)
  );

  logic                              product_valid;
  logic [PRODUCT_WIDTH-1:0]          product_i;
  logic [PRODUCT_WIDTH-1:0]          product_q;
  logic [LANES-1:0][INDEX_WIDTH-1:0] lane_index;

  dpc_pair_product u_pair_product (
    .clk           (pair_clk),
    .reset         (dsp_reset),
    .in_valid      (operand_valid),
    .first_sample  (first_sample),
    .second_sample (second_sample),
    .shift         (shift),
    .out_valid     (product_valid),
    .product_i     (product_i),
    .product_q     (product_q)
  );

  // verilator lint_off PINCONNECTEMPTY
  dpc_phase_gen u_phase_gen (
    .clk         (pair_clk),
    .reset       (dsp_reset),
    .in_valid    (phase_valid),
    .doppler_bin (phase_bin),
    .first_slot  (first_slot),
    .second_slot (second_slot),
    .fold_base   (fold_base),
    .slot_time   (slot_time),
    .out_valid   (),
    .lane_index  (lane_index)
  );
  // verilator lint_on PINCONNECTEMPTY

  // lanes gate
  logic lane_hold;
  logic lane_clk;

  dpc_gate_hold #(
    .CYCLES (LANE_LATENCY + 3)
  ) u_lane_hold (
    .clk     (clk_dsp),
    .reset   (dsp_reset),
    .trigger (product_valid),
    .active  (lane_hold)
  );

  dpc_clock_gate u_lane_gate (
    .clk         (clk_dsp),
    .enable      (gate_clear | lane_hold),
    .test_enable (scan_mode),
    .gated_clk   (lane_clk)
  );

  // lanes
  logic                               metric_valid;
  logic [LANES-1:0][METRIC_WIDTH-1:0] metric;
  logic [1:0]                         metric_pass;
  logic                               metric_last_pass;
  logic [BIN_WIDTH-1:0]               metric_bin;

  dpc_lane_array u_lanes (
    .clk              (lane_clk),
    .reset            (dsp_reset),
    .in_valid         (product_valid),
    .in_first         (lane_first),
    .in_last          (lane_last),
    .product_i        (product_i),
    .product_q        (product_q),
    .lane_index       (lane_index),
    .pass_number      (pass_number),
    .pass_last        (pass_last),
    .pass_bin         (pass_bin),
    .metric_valid     (metric_valid),
    .metric           (metric),
    .metric_pass      (metric_pass),
    .metric_last_pass (metric_last_pass),
    .metric_bin       (metric_bin)
  );

  // decision and correction gate
  localparam int DECISION_DEPTH = ((DECIDE_LATENCY > CORRECT_LATENCY + 2)
                                   ? DECIDE_LATENCY : CORRECT_LATENCY + 2) + 3;

  logic rotation_start;
  logic rotation_active;
  logic issue_valid;
  logic decision_hold;
  logic decision_clk;

  dpc_gate_hold #(
    .CYCLES (DECISION_DEPTH)
  ) u_decision_hold (
    .clk     (clk_dsp),
    .reset   (dsp_reset),
    .trigger (metric_valid | rotation_start | rotation_active | issue_valid),
    .active  (decision_hold)
  );

  dpc_clock_gate u_decision_gate (
    .clk         (clk_dsp),
    .enable      (gate_clear | decision_hold),
    .test_enable (scan_mode),
    .gated_clk   (decision_clk)
  );

  // decision
  logic                    decision_valid;
  logic [3:0]              decision_fold;
  logic [METRIC_WIDTH-1:0] decision_metric;
  logic [BIN_WIDTH-1:0]    decision_bin;

  dpc_decide #(
    .TAG_WIDTH (BIN_WIDTH)
  ) u_decide (
    .clk            (decision_clk),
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

  // decision queue and rotation halves
  logic [3:0]                   rotation_fold;
  logic [BIN_WIDTH-1:0]         rotation_bin;
  logic                         rotation_half;
  logic                         rotation_done;
  logic [1:0]                   half_ready;
  logic [1:0][3:0]              half_fold;
  logic [1:0][METRIC_WIDTH-1:0] half_metric;
  logic [1:0][BIN_WIDTH-1:0]    half_bin;
  logic                         half_release;
  logic                         release_half;
  logic                         cells_pending;

  dpc_decision_queue u_decision_queue (
    .clk              (clk_dsp),
    .reset            (clear),
    .running          (running),
    .cell_start       (cell_start),
    .credit_available (credit_available),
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
    .half_fold        (half_fold),
    .half_metric      (half_metric),
    .half_bin         (half_bin),
    .half_release     (half_release),
    .release_half     (release_half),
    .cells_pending    (cells_pending)
  );

  logic                  read_half;
  logic [3:0]            read_slot;
  logic [TRIG_WIDTH-1:0] read_cosine;
  logic [TRIG_WIDTH-1:0] read_sine;

  // verilator lint_off PINCONNECTEMPTY
  dpc_rotation_table u_rotation_table (
    .clk         (decision_clk),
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
  // verilator lint_on PINCONNECTEMPTY

  // correction sequencer
  logic [2:0]              issue_slice;
  logic                    issue_half;
  logic [3:0]              issue_slot;
  logic                    describe;
  logic                    describe_parity;
  logic [3:0]              describe_fold;
  logic [METRIC_WIDTH-1:0] describe_metric;
  logic                    describe_start;
  logic                    credit_return;
  logic                    result_valid;
  logic                    output_open;
  logic                    output_parity;
  logic                    correct_busy;

  dpc_correct_seq u_correct_seq (
    .clk             (clk_dsp),
    .reset           (clear),
    .running         (running),
    .draining        (draining),
    .half_ready      (half_ready),
    .half_fold       (half_fold),
    .half_metric     (half_metric),
    .half_bin        (half_bin),
    .half_release    (half_release),
    .release_half    (release_half),
    .fetch_valid     (fetch_valid),
    .fetch_slice     (fetch_slice),
    .fetch_address   (fetch_address),
    .fetch_bank      (fetch_bank),
    .fetch_release   (fetch_release),
    .beat_select     (beat_select),
    .row_selected    (row_selected),
    .beat_index      (beat_index),
    .issue_valid     (issue_valid),
    .issue_slice     (issue_slice),
    .issue_half      (issue_half),
    .issue_slot      (issue_slot),
    .describe        (describe),
    .describe_parity (describe_parity),
    .describe_fold   (describe_fold),
    .describe_metric (describe_metric),
    .describe_start  (describe_start),
    .credit_return   (credit_return),
    .result_valid    (result_valid),
    .output_open     (output_open),
    .output_parity   (output_parity),
    .busy            (correct_busy)
  );

  // correction
  logic                    correct_valid;
  logic [SAMPLE_WIDTH-1:0] correct_first;
  logic [SAMPLE_WIDTH-1:0] correct_second;
  logic [TRIG_WIDTH-1:0]   correct_cosine;
  logic [TRIG_WIDTH-1:0]   correct_sine;
  logic [SAMPLE_WIDTH-1:0] result_first_sample;
  logic [SAMPLE_WIDTH-1:0] result_second_sample;

  dpc_correct_feed u_correct_feed (
    .clk           (decision_clk),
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
    .clk           (decision_clk),
    .reset         (dsp_reset),
    .in_valid      (correct_valid),
    .first_sample  (correct_first),
    .second_sample (correct_second),
    .cosine        (correct_cosine),
    .sine          (correct_sine),
    .out_valid     (result_valid),
    .first_result  (result_first_sample),
    .second_result (result_second_sample)
  );

  // egress gate
  logic egress_active;
  logic egress_busy;
  logic egress_clk;

  dpc_clock_gate u_egress_gate (
    .clk         (clk_dsp),
    .enable      (gate_clear | result_valid | describe | egress_active),
    .test_enable (scan_mode),
    .gated_clk   (egress_clk)
  );

  dpc_egress u_egress (
    .clk             (egress_clk),
    .reset           (clear),
    .counter_reset   (dsp_reset),
    .draining        (draining),
    .push_valid      (result_valid),
    .push_data       ({result_second_sample, result_first_sample}),
    .describe        (describe),
    .describe_parity (describe_parity),
    .describe_fold   (describe_fold),
    .describe_metric (describe_metric),
    .describe_start  (describe_start),
    .m_axis_tdata    (m_axis_tdata),
    .m_axis_tvalid   (m_axis_tvalid),
    .m_axis_tlast    (m_axis_tlast),
    .m_axis_tuser    (m_axis_tuser),
    .m_axis_tready   (m_axis_tready),
    .credit_return   (credit_return),
    .output_open     (output_open),
    .output_parity   (output_parity),
    .cells_out       (cells_out),
    .active          (egress_active),
    .busy            (egress_busy)
  );

  // drain done when nothing is in flight
  assign quiet = ~cells_pending & ~rotation_active & ~correct_busy & ~egress_busy & ~load_busy;

endmodule
