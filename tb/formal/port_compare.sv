// reference and mutant side by side
module spey_dpc (
  input  logic         clk_dsp,
  input  logic         clk_fab,
  input  logic         rst_dsp_n,
  input  logic         rst_fab_n,
  input  logic [63:0]  s_axis_tdata,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tlast,
  input  logic         s_axis_tuser,
  output logic         s_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tvalid,
  output logic         m_axis_tlast,
  output logic [35:0]  m_axis_tuser,
  input  logic         m_axis_tready,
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
  input  logic         scan_mode,
  input  logic         scan_en,
  input  logic [15:0]  scan_in,
  output logic [15:0]  scan_out
);

  // The bench sees the reference. The mutant gets the same inputs.
  logic         mutant_s_axis_tready;
  logic [63:0]  mutant_m_axis_tdata;
  logic         mutant_m_axis_tvalid;
  logic         mutant_m_axis_tlast;
  logic [35:0]  mutant_m_axis_tuser;
  logic [31:0]  mutant_ahb_hrdata;
  logic         mutant_ahb_hreadyout;
  logic         mutant_ahb_hresp;
  logic [15:0]  mutant_scan_out;

  reference_spey_dpc u_reference (.*);

  mutant_spey_dpc u_mutant (
    .s_axis_tready (mutant_s_axis_tready),
    .m_axis_tdata  (mutant_m_axis_tdata),
    .m_axis_tvalid (mutant_m_axis_tvalid),
    .m_axis_tlast  (mutant_m_axis_tlast),
    .m_axis_tuser  (mutant_m_axis_tuser),
    .ahb_hrdata    (mutant_ahb_hrdata),
    .ahb_hreadyout (mutant_ahb_hreadyout),
    .ahb_hresp     (mutant_ahb_hresp),
    .scan_out      (mutant_scan_out),
    .*
  );

  // compare every output in every cycle of its clock, valid or not
  int differences = 0;

  always @(negedge clk_dsp) begin
    if ({mutant_s_axis_tready, mutant_m_axis_tdata, mutant_m_axis_tvalid, mutant_m_axis_tlast, mutant_m_axis_tuser,
         mutant_scan_out}
        !== {s_axis_tready, m_axis_tdata, m_axis_tvalid, m_axis_tlast, m_axis_tuser, scan_out}) begin
      differences++;
      if (differences <= 5) begin
        $display("[%0.3f ns] PORT DIFFERENCE clk_dsp outputs: tready %b/%b tvalid %b/%b tlast %b/%b tdata %h/%h tuser %h/%h",
                 $realtime, s_axis_tready, mutant_s_axis_tready, m_axis_tvalid, mutant_m_axis_tvalid,
                 m_axis_tlast, mutant_m_axis_tlast, m_axis_tdata, mutant_m_axis_tdata, m_axis_tuser, mutant_m_axis_tuser);
      end
    end
  end

  always @(negedge clk_fab) begin
    if ({mutant_ahb_hrdata, mutant_ahb_hreadyout, mutant_ahb_hresp} !== {ahb_hrdata, ahb_hreadyout, ahb_hresp}) begin
      differences++;
      if (differences <= 5) begin
        $display("[%0.3f ns] PORT DIFFERENCE clk_fab outputs: hrdata %h/%h hreadyout %b/%b hresp %b/%b", $realtime,
                 ahb_hrdata, mutant_ahb_hrdata, ahb_hreadyout, mutant_ahb_hreadyout, ahb_hresp, mutant_ahb_hresp);
      end
    end
  end

  final begin
    $display("PORT DIFFERENCES %0d", differences);
  end

endmodule
