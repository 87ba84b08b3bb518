// Iguana-SCA top, this release beside release 1.1
module sca_top
  import sca_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,
  input  logic         scan_en,
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  // Outputs of release 1.1
  logic                       old_s_axis_tready;
  logic                       old_m_axis_tvalid;
  logic [63:0]                old_m_axis_tdata;
  logic                       old_m_axis_tlast;
  logic                       old_ahb_hreadyout;
  logic [31:0]                old_ahb_hrdata;
  logic                       old_ahb_hresp;
  logic                       old_irq;
  logic [TOP_SCAN_CHAINS-1:0] old_scan_out;

  sca_top_release u_release (.*);

  sca_top_1_1 u_1_1 (
    .s_axis_tready (old_s_axis_tready),
    .m_axis_tvalid (old_m_axis_tvalid),
    .m_axis_tdata  (old_m_axis_tdata),
    .m_axis_tlast  (old_m_axis_tlast),
    .ahb_hreadyout (old_ahb_hreadyout),
    .ahb_hrdata    (old_ahb_hrdata),
    .ahb_hresp     (old_ahb_hresp),
    .irq           (old_irq),
    .scan_out      (old_scan_out),
    .*
  );

  // Compare every output at every edge of either clock, four-state
  // Both releases see the same inputs, so any difference, an unknown bit
  // included, is a change of function at the ports.
  int unsigned compared;
  int unsigned differed;

  function automatic void compare(string clock);
    compared++;
    if ({s_axis_tready, m_axis_tvalid, m_axis_tdata, m_axis_tlast, ahb_hreadyout, ahb_hrdata, ahb_hresp, irq, scan_out}
        !== {old_s_axis_tready, old_m_axis_tvalid, old_m_axis_tdata, old_m_axis_tlast, old_ahb_hreadyout,
             old_ahb_hrdata, old_ahb_hresp, old_irq, old_scan_out}) begin
      differed++;
      if (differed <= 10) begin
        $error("LOCKSTEP at %0t on %s: tready %b/%b tvalid %b/%b tdata %h/%h tlast %b/%b hreadyout %b/%b hrdata %h/%h hresp %b/%b irq %b/%b",
               $time, clock, s_axis_tready, old_s_axis_tready, m_axis_tvalid, old_m_axis_tvalid, m_axis_tdata,
               old_m_axis_tdata, m_axis_tlast, old_m_axis_tlast, ahb_hreadyout, old_ahb_hreadyout, ahb_hrdata,
               old_ahb_hrdata, ahb_hresp, old_ahb_hresp, irq, old_irq);
      end
    end
  endfunction

  always @(posedge core_clk) compare("core_clk");
  always @(posedge fab_clk) compare("fab_clk");

  final begin
    if (differed == 0 && compared > 0) begin
      $display("LOCKSTEP PASS %0d edges compared", compared);
    end else begin
      $display("LOCKSTEP FAIL %0d of %0d edges differ", differed, compared);
    end
  end

endmodule
