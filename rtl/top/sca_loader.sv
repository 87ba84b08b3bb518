// Iguana-SCA fiber loader
module sca_loader (
  input  logic         clk,
  input  logic         rst,
  input  logic         layer_start,
  input  logic         s_axis_tvalid,
  input  logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  output logic         write_valid,
  output logic [2:0]   write_dest,
  output logic [7:0]   write_address,
  output logic [127:0] write_data,
  output logic         load_error
);

  logic       first;
  logic [2:0] dest;
  logic [8:0] words;
  logic       accept;

  assign accept = s_axis_tvalid && s_axis_tready;

  // The data is registered every cycle to keep the enable off the input ports.
  always_ff @(posedge clk) begin
    write_data <= s_axis_tdata;
  end

  // packet position
  always_ff @(posedge clk) begin
    if (rst) begin
      first <= 1'b1;
      dest <= '0;
      words <= '0;
    end else if (accept) begin
      first <= s_axis_tlast;
      if (first) begin
        dest <= s_axis_tdest;
        words <= 9'd1;
      end else if (!words[8]) begin
        words <= words + 9'd1;
      end
    end
  end

  // write request toward the buffers
  always_ff @(posedge clk) begin
    if (rst) begin
      write_valid <= 1'b0;
      write_dest <= '0;
      write_address <= '0;
    end else begin
      write_valid <= accept && (first || !words[8]);
      write_dest <= first ? s_axis_tdest : dest;
      write_address <= first ? 8'd0 : words[7:0];
    end
  end

  // beats past word 255 are dropped
  always_ff @(posedge clk) begin
    if (rst || layer_start) begin
      load_error <= 1'b0;
    end else if (accept && !first && words[8]) begin
      load_error <= 1'b1;
    end
  end

endmodule
