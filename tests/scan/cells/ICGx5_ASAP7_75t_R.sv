// ASAP7 integrated clock gate
module ICGx5_ASAP7_75t_R (
  input  logic CLK,
  input  logic ENA,
  input  logic SE,
  output logic GCLK
);

  logic enable;

  // Latch the enable while the clock is low
  always_latch begin
    if (!CLK) begin
      enable = ENA | SE;
    end
  end

  assign GCLK = CLK & enable;

endmodule
