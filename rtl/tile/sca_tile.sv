// Iguana-SCA tile
module sca_tile
  import sca_pkg::*;
#(
  parameter int PES = PES_PER_TILE
) (
  input  logic                      core_clk,
  input  logic                      core_rst_n,
  input  logic [2*PES-1:0]          w_valid,
  input  logic [2*ELEM_W*PES-1:0]   w_data,
  output logic [2*PES-1:0]          w_credit,
  input  logic [1:0]                a_valid,
  input  logic [2*ELEM_W-1:0]       a_data,
  output logic [1:0]                a_credit,
  input  logic                      cfg_start,
  input  logic                      cfg_accumulate,
  input  logic                      cfg_relu,
  input  logic [32*PES-1:0]         cfg_scale,
  output logic                      r_valid,
  output logic [VALUE_W*PES-1:0]    r_data,
  output logic                      r_overflow,
  output logic                      r_done,
  output logic [PES-1:0]            r_step,
  output logic [PES-1:0]            r_match,
  input  logic                      scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TILE_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TILE_SCAN_CHAINS-1:0] scan_out
);

  localparam int DEPTH = BUF_DEPTH;
  localparam int PTR_W = $clog2(DEPTH) + 1;

  logic                                rst;
  logic                                start;
  logic                                accumulate_pin;
  logic                                relu;
  logic [PES-1:0][31:0]                scale;
  logic [PES-1:0][1:0]                 w_valid_pin;
  logic [PES-1:0][1:0][ELEM_W-1:0]     w_data_pin;
  logic [1:0]                          a_valid_pin;
  logic [1:0][ELEM_W-1:0]              a_data_pin;
  logic                                layer_accumulate;

  logic [DEPTH-1:0][ELEM_W-1:0]        a_entries;
  logic [PES-1:0][PTR_W-1:0]           a_read_ptr;

  logic [PES-1:0][ACC_W-1:0]           pe_sum;
  logic [PES-1:0]                      pe_nan;
  logic [PES-1:0]                      pe_overflow;
  logic [PES-1:0]                      pe_idle;
  logic [PES-1:0]                      pe_step;
  logic [PES-1:0]                      pe_match;
  logic [PES-1:0][1:0]                 pe_w_removed;
  logic [PES-1:0]                      drain_read;
  logic                                layer_done;
  logic                                drain_go;
  logic [PES-1:0][VALUE_W-1:0]         result;

  // register the pins
  always_ff @(posedge core_clk) begin
    rst <= ~core_rst_n;
  end

  // Clear the control pin registers from the pin itself, so that a start in
  // the first cycle after reset is taken together with its accumulate bit.
  always_ff @(posedge core_clk) begin
    if (!core_rst_n) begin
      start <= 1'b0;
      w_valid_pin <= '0;
      a_valid_pin <= '0;
    end else begin
      start <= cfg_start;
      w_valid_pin <= w_valid;
      a_valid_pin <= a_valid;
    end
    accumulate_pin <= cfg_accumulate;
    relu <= cfg_relu;
    scale <= cfg_scale;
    w_data_pin <= w_data;
    a_data_pin <= a_data;
  end

  // take the accumulate bit with the start
  always_ff @(posedge core_clk) begin
    if (rst) begin
      layer_accumulate <= 1'b0;
    end else if (start) begin
      layer_accumulate <= accumulate_pin;
    end
  end

  // shared activation buffer
  sca_abuf #(
    .PES   (PES),
    .DEPTH (DEPTH)
  ) u_abuf (
    .clk       (core_clk),
    .rst       (rst),
    .start     (start),
    .in_valid  (a_valid_pin),
    .in_data   (a_data_pin),
    .read_ptr  (a_read_ptr),
    .entries   (a_entries),
    .credit    (a_credit)
  );

  // processing elements
  for (genvar k = 0; k < PES; k++) begin : g_pe
    sca_pe #(
      .DEPTH (DEPTH)
    ) u_pe (
      .clk           (core_clk),
      .rst           (rst),
      .start         (start),
      .scan_en       (scan_en),
      .w_valid       (w_valid_pin[k]),
      .w_data        (w_data_pin[k]),
      .a_entries     (a_entries),
      .a_valid       (a_valid_pin),
      .a_data        (a_data_pin),
      .a_read_ptr    (a_read_ptr[k]),
      .drain_read    (drain_read[k]),
      .sum           (pe_sum[k]),
      .nan_flag      (pe_nan[k]),
      .overflow_flag (pe_overflow[k]),
      .idle          (pe_idle[k]),
      .step          (pe_step[k]),
      .match         (pe_match[k]),
      .w_removed     (pe_w_removed[k])
    );
  end

  // register the step reports and weight credits
  always_ff @(posedge core_clk) begin
    if (rst) begin
      r_step <= '0;
      r_match <= '0;
      w_credit <= '0;
    end else begin
      r_step <= pe_step;
      r_match <= pe_match;
      w_credit <= pe_w_removed;
    end
  end

  // detect the end of the layer
  assign layer_done = &pe_idle;
  assign drain_go = layer_done & ~r_done & ~layer_accumulate;

  always_ff @(posedge core_clk) begin
    if (rst) begin
      r_done <= 1'b0;
    end else begin
      r_done <= layer_done;
    end
  end

  // convert and send the sums
  sca_drain #(
    .PES (PES)
  ) u_drain (
    .clk             (core_clk),
    .rst             (rst),
    .go              (drain_go),
    .relu            (relu),
    .scale           (scale),
    .sum             (pe_sum),
    .nan             (pe_nan),
    .overflow        (pe_overflow),
    .read            (drain_read),
    .result_valid    (r_valid),
    .result          (result),
    .result_overflow (r_overflow)
  );

  assign r_data = result;

  // scan chains are stitched after placement
  assign scan_out = '0;

endmodule
