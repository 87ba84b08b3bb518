// Top scan shift testbench
`timescale 1ns/1ps
module sca_top_scan_tb;

  localparam int CHAINS = 154;
  localparam int DEPTH = 4096;

  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  logic [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [DEPTH];
  string stimulus_file;
  string response_file;
  int cycles;
  int response;

  // Shift clocks, both 100 MHz and in phase
  always #5 core_clk = ~core_clk;
  always #5 fab_clk = ~fab_clk;

  sca_top dut (
    .core_clk      (core_clk),
    .core_rst_n    (1'b0),
    .fab_clk       (fab_clk),
    .fab_rst_n     (1'b0),
    .s_axis_tvalid (1'b0),
    .s_axis_tready (),
    .s_axis_tdata  ('0),
    .s_axis_tlast  (1'b0),
    .s_axis_tdest  ('0),
    .m_axis_tvalid (),
    .m_axis_tready (1'b0),
    .m_axis_tdata  (),
    .m_axis_tlast  (),
    .ahb_hsel      (1'b0),
    .ahb_haddr     ('0),
    .ahb_htrans    ('0),
    .ahb_hwrite    (1'b0),
    .ahb_hsize     ('0),
    .ahb_hwdata    ('0),
    .ahb_hready    (1'b1),
    .ahb_hreadyout (),
    .ahb_hrdata    (),
    .ahb_hresp     (),
    .irq           (),
    .scan_en       (1'b1),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  initial begin
    // Read the run's settings
    if (!$value$plusargs("stimulus=%s", stimulus_file) || !$value$plusargs("response=%s", response_file)
        || !$value$plusargs("cycles=%d", cycles)) begin
      $fatal(1, "scan: +stimulus, +response and +cycles are required");
    end
    if (cycles > DEPTH) begin
      $fatal(1, "scan: %0d cycles exceed the stimulus depth of %0d", cycles, DEPTH);
    end
    $readmemh(stimulus_file, stimulus);
    response = $fopen(response_file, "w");
    if (response == 0) begin
      $fatal(1, "scan: cannot write %s", response_file);
    end

    // Record the outputs and drive the next bits at each falling edge
    scan_in = stimulus[0];
    #1 $fwrite(response, "%b\n", scan_out);
    for (int cycle = 1; cycle < cycles; cycle++) begin
      @(negedge core_clk);
      $fwrite(response, "%b\n", scan_out);
      scan_in = stimulus[cycle];
      if (cycle % 250 == 0) begin
        $display("scan: cycle %0d of %0d", cycle, cycles);
      end
    end

    $fclose(response);
    $display("scan: shifted %0d cycles", cycles);
    $finish;
  end

endmodule
