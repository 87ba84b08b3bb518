// Top unknown-output check after reset
`timescale 1ns/1ps
module sca_top_xcheck;
  import sca_pkg::*;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic [TOP_SCAN_CHAINS-1:0] scan_out;
  logic s_axis_tready;
  logic m_axis_tvalid;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  int errors = 0;

  always #0.46875 core_clk = ~core_clk;
  always #1.25 fab_clk = ~fab_clk;

  sca_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (core_rst_n),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (s_axis_tready),
    .s_axis_tdata  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  (3'd0),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (1'b1),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .ahb_hsel      (1'b0),
    .ahb_haddr     (12'd0),
    .ahb_htrans    (2'd0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     (3'd2),
    .ahb_hwdata    (32'd0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .irq           (irq),
    .scan_en       (1'b0),
    .scan_in       ('0),
    .scan_out      (scan_out)
  );

  // check the control outputs on every core edge once reset has acted
  task automatic check(input string when);
    if ($isunknown({s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq})) begin
      $display("XCHECK FAIL %s: tready=%b tvalid=%b tlast=%b hreadyout=%b hresp=%b irq=%b", when,
               s_axis_tready, m_axis_tvalid, m_axis_tlast, ahb_hreadyout, ahb_hresp, irq);
      errors++;
    end
  endtask

  initial begin
    $display("xcheck: holding both resets for 40 ns");
    #40;
    check("in reset");
    core_rst_n = 1'b1;
    fab_rst_n = 1'b1;
    $display("xcheck: resets released, checking for 200 core cycles");
    repeat (200) begin
      @(posedge core_clk);
      #0.1;
      check("after reset");
    end
    if (errors == 0) begin
      $display("XCHECK PASS sca_top");
    end else begin
      $error("XCHECK FAIL sca_top: %0d cycles with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
