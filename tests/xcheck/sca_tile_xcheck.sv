// Tile unknown-output check after reset
`timescale 1ns/1ps
module sca_tile_xcheck;
  import sca_pkg::*;

  localparam int P = PES_PER_TILE;

  logic core_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic [2*P-1:0] w_credit;
  logic [1:0] a_credit;
  logic r_valid;
  logic [8*P-1:0] r_data;
  logic r_overflow;
  logic r_done;
  logic [P-1:0] r_step;
  logic [P-1:0] r_match;
  logic [TILE_SCAN_CHAINS-1:0] scan_out;
  int errors = 0;

  always #0.46875 core_clk = ~core_clk;

  sca_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .w_valid        ('0),
    .w_data         ('0),
    .w_credit       (w_credit),
    .a_valid        (2'd0),
    .a_data         ('0),
    .a_credit       (a_credit),
    .cfg_start      (1'b0),
    .cfg_accumulate (1'b0),
    .cfg_relu       (1'b0),
    .cfg_scale      ('0),
    .r_valid        (r_valid),
    .r_data         (r_data),
    .r_overflow     (r_overflow),
    .r_done         (r_done),
    .r_step         (r_step),
    .r_match        (r_match),
    .scan_en        (1'b0),
    .scan_in        ('0),
    .scan_out       (scan_out)
  );

  // check the control outputs on every edge once reset has acted
  task automatic check(input string when);
    if ($isunknown({w_credit, a_credit, r_valid, r_overflow, r_done, r_step, r_match})) begin
      $display("XCHECK FAIL %s: w_credit=%b a_credit=%b r_valid=%b r_overflow=%b r_done=%b r_step=%b r_match=%b",
               when, w_credit, a_credit, r_valid, r_overflow, r_done, r_step, r_match);
      errors++;
    end
  endtask

  initial begin
    $display("xcheck: holding reset for 8 cycles");
    repeat (8) @(posedge core_clk);
    #0.1;
    check("in reset");
    core_rst_n = 1'b1;
    $display("xcheck: reset released, checking for 100 cycles");
    repeat (100) begin
      @(posedge core_clk);
      #0.1;
      check("after reset");
    end
    if (errors == 0) begin
      $display("XCHECK PASS sca_tile");
    end else begin
      $error("XCHECK FAIL sca_tile: %0d cycles with unknown control outputs", errors);
    end
    $finish;
  end

endmodule
