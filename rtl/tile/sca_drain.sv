// Iguana-SCA result drain
module sca_drain
  import sca_pkg::*;
#(
  parameter int PES = PES_PER_TILE,
  localparam int IDX_W = (PES > 1) ? $clog2(PES) : 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          go,
  input  logic                          relu,
  input  logic [PES-1:0][31:0]          scale,
  input  logic [PES-1:0][ACC_W-1:0]     sum,
  input  logic [PES-1:0]                nan,
  input  logic [PES-1:0]                overflow,
  output logic [PES-1:0]                read,
  output logic                          result_valid,
  output logic [PES-1:0][VALUE_W-1:0]   result,
  output logic                          result_overflow
);

  localparam int SIG_W = 24;
  localparam int HALF = SIG_W / 2;
  localparam int LEAD_W = $clog2(ACC_W + 1);

  logic                    active;
  logic [IDX_W-1:0]        count;
  logic [IDX_W-1:0]        read_index;
  logic [ACC_W-1:0]        picked_sum;

  logic                    read_valid;
  logic [IDX_W-1:0]        read_idx;
  logic [ACC_W-1:0]        read_sum;
  logic                    read_sign;
  logic                    read_nan;
  logic                    read_overflow;

  logic [ACC_W-1:0]        inverted;
  logic [ACC_W-1:0]        magnitude_d;
  logic [LEAD_W-1:0]       lead_d;

  logic                    s1_valid;
  logic [IDX_W-1:0]        s1_idx;
  logic [ACC_W-1:0]        s1_magnitude;
  logic [LEAD_W-1:0]       s1_lead;
  logic                    s1_sign;
  logic                    s1_nan;
  logic                    s1_overflow;

  logic [ACC_W-1:0]        normal;
  logic [ACC_W-1:0]        sticky_mask_low;
  logic                    round_up;
  logic [SIG_W-1:0]        sum_sig;
  logic [7:0]              sum_exp;
  logic [PES-1:0]          scale_select;
  logic [31:0]             picked_scale;
  logic                    scale_zero;
  logic                    scale_top;

  logic                    s2_valid;
  logic [IDX_W-1:0]        s2_idx;
  logic [SIG_W-1:0]        s2_sum_sig;
  logic                    s2_round_up;
  logic [SIG_W-1:0]        s2_scale_sig;
  logic [7:0]              s2_sum_exp;
  logic [7:0]              s2_scale_exp;
  logic                    s2_sign;
  logic                    s2_sum_zero;
  logic                    s2_scale_zero;
  logic                    s2_scale_inf;
  logic                    s2_scale_nan;
  logic                    s2_nan;
  logic                    s2_overflow;

  logic [SIG_W+HALF-1:0]   low_d;
  logic [SIG_W+HALF-1:0]   high_d;
  logic [9:0]              exponent_d;
  logic                    result_nan_d;

  logic                    s3_valid;
  logic [IDX_W-1:0]        s3_idx;
  logic [SIG_W+HALF-1:0]   s3_low;
  logic [SIG_W+HALF-1:0]   s3_high;
  logic [9:0]              s3_exp;
  logic                    s3_sign;
  logic                    s3_nan;
  logic                    s3_inf;
  logic                    s3_zero;
  logic                    s3_overflow;

  logic [2*SIG_W-1:0]      product;
  logic [SIG_W-1:0]        fp_sig;
  logic                    fp_guard;
  logic                    fp_sticky;
  logic                    fp_up;
  logic [SIG_W:0]          fp_rounded;
  logic [SIG_W-1:0]        fp_round_sig;
  logic [9:0]              fp_round_exp;

  logic                    s4_valid;
  logic [IDX_W-1:0]        s4_idx;
  logic [SIG_W-1:0]        s4_sig;
  logic [9:0]              s4_exp;
  logic                    s4_sign;
  logic                    s4_nan;
  logic                    s4_inf;
  logic                    s4_zero;
  logic                    s4_overflow;

  logic [2:0]              sub_shift;
  logic [SIG_W-1:0]        e4_shifted;
  logic [SIG_W-2:0]        sticky_mask;
  logic [3:0]              e4_keep;
  logic                    e4_guard;
  logic                    e4_sticky;
  logic                    e4_up;
  logic [4:0]              e4_rounded;
  logic [7:0]              e4_base;
  logic [7:0]              e4_code;
  logic [VALUE_W-1:0]      byte_d;

  logic                    overflow_seen;

  // step through the PEs
  // PE 0 is read in the cycle in which the layer is seen to be done.
  always_ff @(posedge clk) begin
    if (rst) begin
      active <= 1'b0;
      count <= '0;
    end else if (go) begin
      active <= PES > 1;
      count <= IDX_W'(1);
    end else if (active) begin
      active <= count != IDX_W'(PES - 1);
      count <= count + IDX_W'(1);
    end
  end

  always_comb begin
    read = '0;
    read[0] = go;
    for (int k = 1; k < PES; k++) begin
      read[k] = active && count == IDX_W'(k);
    end
    read_index = active ? count : '0;
  end

  // read one sum
  always_comb begin
    picked_sum = '0;
    for (int k = 0; k < PES; k++) begin
      picked_sum = picked_sum | ({ACC_W{read[k]}} & sum[k]);
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      read_valid <= 1'b0;
    end else begin
      read_valid <= |read;
    end
    read_idx <= read_index;
    read_sum <= picked_sum;
    read_sign <= picked_sum[ACC_W-1];
    read_nan <= |(read & nan);
    read_overflow <= |(read & overflow);
  end

  // take the magnitude and count its leading zeros
  assign inverted = read_sum ^ {ACC_W{read_sign}};
  assign magnitude_d = inverted + ACC_W'(read_sign);

  always_comb begin
    lead_d = LEAD_W'(ACC_W);
    for (int b = 0; b < ACC_W; b++) begin
      if (magnitude_d[b]) begin
        lead_d = LEAD_W'(ACC_W - 1 - b);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      s1_valid <= 1'b0;
    end else begin
      s1_valid <= read_valid;
    end
    s1_idx <= read_idx;
    s1_magnitude <= magnitude_d;
    s1_lead <= lead_d;
    s1_sign <= read_sign;
    s1_nan <= read_nan;
    s1_overflow <= read_overflow;
  end

  // normalize
  assign normal = shift_up(s1_magnitude, s1_lead);
  assign sticky_mask_low = ~({ACC_W{1'b1}} << (ACC_W - SIG_W - 1)) >> s1_lead;

  function automatic logic [ACC_W-1:0] shift_up(input logic [ACC_W-1:0] value, input logic [LEAD_W-1:0] amount);
    logic [ACC_W-1:0] coarse;
    coarse = '0;
    for (int d = 0; d < 8; d++) begin
      if (amount[LEAD_W-1:3] == 3'(d)) begin
        coarse = value << (8 * d);
      end
    end
    shift_up = '0;
    for (int d = 0; d < 8; d++) begin
      if (amount[2:0] == 3'(d)) begin
        shift_up = coarse << d;
      end
    end
  endfunction

  // decide the rounding of the sum to single precision
  // The increment is left to the multiplier, which adds the scale once more
  // when the sum rounds up. A carry out of the significand then gives the
  // same product as the next binade would, so the exponent needs no fix.
  assign sum_sig = normal[ACC_W-1:ACC_W-SIG_W];
  assign round_up = normal[ACC_W-SIG_W-1] & ((|(s1_magnitude & sticky_mask_low)) | normal[ACC_W-SIG_W]);
  assign sum_exp = 8'(ACC_W - 1 - ACC_FRAC) - 8'(s1_lead);

  // pick the channel's scale
  always_comb begin
    scale_select = '0;
    scale_select[s1_idx] = 1'b1;
    picked_scale = '0;
    for (int k = 0; k < PES; k++) begin
      picked_scale = picked_scale | ({32{scale_select[k]}} & scale[k]);
    end
  end

  assign scale_zero = picked_scale[30:23] == 8'd0;
  assign scale_top = picked_scale[30:23] == 8'hFF;

  always_ff @(posedge clk) begin
    if (rst) begin
      s2_valid <= 1'b0;
    end else begin
      s2_valid <= s1_valid;
    end
    s2_idx <= s1_idx;
    s2_sum_sig <= sum_sig;
    s2_round_up <= round_up;
    s2_scale_sig <= {1'b1, picked_scale[22:0]};
    s2_sum_exp <= sum_exp;
    s2_scale_exp <= picked_scale[30:23];
    s2_sign <= s1_sign ^ picked_scale[31];
    s2_sum_zero <= s1_lead == LEAD_W'(ACC_W);
    s2_scale_zero <= scale_zero;
    s2_scale_inf <= scale_top & (picked_scale[22:0] == 23'd0);
    s2_scale_nan <= scale_top & (picked_scale[22:0] != 23'd0);
    s2_nan <= s1_nan;
    s2_overflow <= s1_overflow;
  end

  // multiply the significands in two halves
  assign low_d = (SIG_W + HALF)'(s2_sum_sig * s2_scale_sig[HALF-1:0])
               + (SIG_W + HALF)'({HALF{s2_round_up}} & s2_scale_sig[HALF-1:0]);
  assign high_d = (SIG_W + HALF)'(s2_sum_sig * s2_scale_sig[SIG_W-1:HALF])
                + (SIG_W + HALF)'({HALF{s2_round_up}} & s2_scale_sig[SIG_W-1:HALF]);

  assign exponent_d = 10'(signed'(s2_sum_exp)) + 10'(s2_scale_exp) - 10'd127;
  assign result_nan_d = s2_nan | s2_scale_nan | (s2_scale_inf & s2_sum_zero);

  always_ff @(posedge clk) begin
    if (rst) begin
      s3_valid <= 1'b0;
    end else begin
      s3_valid <= s2_valid;
    end
    s3_idx <= s2_idx;
    s3_low <= low_d;
    s3_high <= high_d;
    s3_exp <= exponent_d;
    s3_sign <= s2_sign;
    s3_nan <= result_nan_d;
    s3_inf <= s2_scale_inf;
    s3_zero <= s2_sum_zero | s2_scale_zero;
    s3_overflow <= s2_overflow;
  end

  // add the halves and round the product to single precision
  assign product = (2*SIG_W)'(s3_low) + ((2*SIG_W)'(s3_high) << HALF);

  always_comb begin
    if (product[2*SIG_W-1]) begin
      fp_sig = product[2*SIG_W-1:SIG_W];
      fp_guard = product[SIG_W-1];
      fp_sticky = |product[SIG_W-2:0];
    end else begin
      fp_sig = product[2*SIG_W-2:SIG_W-1];
      fp_guard = product[SIG_W-2];
      fp_sticky = |product[SIG_W-3:0];
    end
  end

  assign fp_up = fp_guard & (fp_sticky | fp_sig[0]);
  assign fp_rounded = {1'b0, fp_sig} + (SIG_W + 1)'(fp_up);
  assign fp_round_sig = fp_rounded[SIG_W] ? {1'b1, {(SIG_W - 1){1'b0}}} : fp_rounded[SIG_W-1:0];
  assign fp_round_exp = s3_exp + 10'(product[2*SIG_W-1]) + 10'(fp_rounded[SIG_W]);

  always_ff @(posedge clk) begin
    if (rst) begin
      s4_valid <= 1'b0;
    end else begin
      s4_valid <= s3_valid;
    end
    s4_idx <= s3_idx;
    s4_sig <= fp_round_sig;
    s4_exp <= fp_round_exp;
    s4_sign <= s3_sign;
    s4_nan <= s3_nan;
    s4_inf <= s3_inf;
    s4_zero <= s3_zero;
    s4_overflow <= s3_overflow;
  end

  // round to E4M3 and apply ReLU
  // Results under 2^-6 are rounded on the grid of 2^-9.
  // The code is the binade's base plus the rounded significand, so a
  // carry out of the significand moves into the exponent field by itself.
  always_comb begin
    if ($signed(s4_exp) >= -10'sd6) begin
      sub_shift = 3'd0;
    end else if ($signed(s4_exp) >= -10'sd10) begin
      sub_shift = 3'(-10'sd6 - $signed(s4_exp));
    end else begin
      sub_shift = 3'd4;
    end
    e4_shifted = s4_sig >> sub_shift;
    e4_keep = e4_shifted[SIG_W-1:SIG_W-4];
    e4_guard = e4_shifted[SIG_W-5];
    sticky_mask = ((SIG_W - 1)'(1) << (SIG_W - 5 + 32'(sub_shift))) - (SIG_W - 1)'(1);
    e4_sticky = |(s4_sig[SIG_W-2:0] & sticky_mask);
    e4_up = e4_guard & (e4_sticky | e4_keep[0]);
    e4_rounded = 5'(e4_keep) + 5'(e4_up);
    if (sub_shift == 3'd0) begin
      e4_base = 8'(s4_exp[4:0] + 5'd6) << 3;
    end else begin
      e4_base = 8'd0;
    end
    e4_code = e4_base + 8'(e4_rounded);

    if (s4_nan) begin
      byte_d = 8'h7F;
    end else if (s4_inf) begin
      byte_d = {s4_sign, 7'h7E};
    end else if (s4_zero || $signed(s4_exp) < -10'sd10) begin
      byte_d = {s4_sign, 7'h00};
    end else if ($signed(s4_exp) > 10'sd8 || e4_code > 8'd126) begin
      byte_d = {s4_sign, 7'h7E};
    end else begin
      byte_d = {s4_sign, e4_code[6:0]};
    end
    if (relu && byte_d[7]) begin
      byte_d = 8'h00;
    end
  end

  // pack the results into the output register
  always_ff @(posedge clk) begin
    if (rst) begin
      result <= '0;
      result_valid <= 1'b0;
      result_overflow <= 1'b0;
      overflow_seen <= 1'b0;
    end else begin
      for (int k = 0; k < PES; k++) begin
        if (s4_valid && s4_idx == IDX_W'(k)) begin
          result[k] <= byte_d;
        end
      end
      result_valid <= s4_valid && s4_idx == IDX_W'(PES - 1);
      if (s4_valid) begin
        overflow_seen <= (s4_idx != '0 && overflow_seen) | s4_overflow;
      end
      if (s4_valid && s4_idx == IDX_W'(PES - 1)) begin
        result_overflow <= overflow_seen | s4_overflow;
      end
    end
  end

endmodule
