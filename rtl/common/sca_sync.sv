// Iguana-SCA two-flop synchronizer
module sca_sync (
  input  logic clk,
  input  logic d,
  output logic q
);

  logic meta;

  // The chain has no reset because it also carries the reset pins.
  always_ff @(posedge clk) begin
    meta <= d;
    q <= meta;
  end

endmodule
