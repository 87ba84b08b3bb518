// Iguana-SCA PE product pipeline
module sca_pe_product
  import sca_pkg::*;
(
  input  logic                clk,
  input  logic                rst,
  input  logic                valid_in,
  input  logic [VALUE_W-1:0]  weight,
  input  logic [VALUE_W-1:0]  activation,
  output logic [PROD_W-1:0]   product,
  output logic                nan,
  output logic                busy
);

  localparam int MAG_W = PROD_W - 1;

  logic                op_valid;
  logic [VALUE_W-1:0]  op_weight;
  logic [VALUE_W-1:0]  op_activation;

  logic [3:0]          weight_sig;
  logic [3:0]          activation_sig;
  logic [3:0]          weight_exp;
  logic [3:0]          activation_exp;
  logic                operand_nan;
  logic [7:0]          sig_product;
  logic [4:0]          shift;
  logic [10:0]         fine_shifted;

  logic                fine_valid;
  logic [10:0]         fine_value;
  logic [2:0]          coarse_shift;
  logic                fine_sign;
  logic                fine_nan;

  logic [7:0]          coarse_select;
  logic [MAG_W-1:0]    magnitude_d;

  logic                mag_valid;
  logic [MAG_W-1:0]    magnitude;
  logic                mag_sign;
  logic                mag_nan;

  logic [PROD_W-1:0]   inverted;
  logic                product_valid;

  // capture the matched values
  always_ff @(posedge clk) begin
    if (rst) begin
      op_valid <= 1'b0;
    end else begin
      op_valid <= valid_in;
    end
    op_weight <= weight;
    op_activation <= activation;
  end

  // decode both operands
  assign weight_sig = {op_weight[6:3] != 4'd0, op_weight[2:0]};
  assign activation_sig = {op_activation[6:3] != 4'd0, op_activation[2:0]};
  assign weight_exp = (op_weight[6:3] == 4'd0) ? 4'd1 : op_weight[6:3];
  assign activation_exp = (op_activation[6:3] == 4'd0) ? 4'd1 : op_activation[6:3];
  assign operand_nan = (&op_weight[6:0]) | (&op_activation[6:0]);

  // multiply the significands and shift by the low exponent bits
  // A NaN operand adds zero, so the sum stays finite and only the flag records it.
  assign sig_product = (op_valid && !operand_nan) ? weight_sig * activation_sig : 8'd0;
  assign shift = op_valid ? 5'(weight_exp) + 5'(activation_exp) - 5'd2 : 5'd0;
  assign fine_shifted = 11'(sig_product) << shift[1:0];

  always_ff @(posedge clk) begin
    if (rst) begin
      fine_valid <= 1'b0;
      fine_nan <= 1'b0;
    end else begin
      fine_valid <= op_valid;
      fine_nan <= op_valid & operand_nan;
    end
    fine_value <= fine_shifted;
    coarse_shift <= shift[4:2];
    fine_sign <= op_valid & (op_weight[7] ^ op_activation[7]);
  end

  // shift by multiples of four through a decoded select
  always_comb begin
    coarse_select = '0;
    coarse_select[coarse_shift] = 1'b1;
    magnitude_d = '0;
    for (int d = 0; d < 8; d++) begin
      magnitude_d = magnitude_d | ({MAG_W{coarse_select[d]}} & (MAG_W'(fine_value) << (4 * d)));
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      mag_valid <= 1'b0;
      mag_nan <= 1'b0;
    end else begin
      mag_valid <= fine_valid;
      mag_nan <= fine_nan;
    end
    magnitude <= magnitude_d;
    mag_sign <= fine_sign;
  end

  // invert negative products
  // The increment that completes the negation is the accumulator's carry in.
  assign inverted = {mag_sign, magnitude ^ {MAG_W{mag_sign}}};

  always_ff @(posedge clk) begin
    if (rst) begin
      product_valid <= 1'b0;
      nan <= 1'b0;
    end else begin
      product_valid <= mag_valid;
      nan <= mag_nan;
    end
    product <= inverted;
  end

  assign busy = op_valid | fine_valid | mag_valid | product_valid;

endmodule
