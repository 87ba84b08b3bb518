// Iguana-SCA spine register slice
module sca_slice #(
  parameter int WIDTH = 62,
  parameter int CONTROL = 2,
  parameter bit HOLD = 1'b1
) (
  input  logic             clk,
  input  logic             rst,
  input  logic [WIDTH-1:0] d,
  output logic [WIDTH-1:0] q
);

  logic [CONTROL-1:0] control;

  // valid bits and counts
  always_ff @(posedge clk) begin
    if (rst) begin
      control <= '0;
    end else begin
      control <= d[CONTROL-1:0];
    end
  end

  assign q[CONTROL-1:0] = control;

  // payload, loaded only with a valid beat when HOLD is set
  if (WIDTH > CONTROL) begin : g_payload
    logic [WIDTH-1:CONTROL] payload;

    always_ff @(posedge clk) begin
      if (!HOLD || d[0]) begin
        payload <= d[WIDTH-1:CONTROL];
      end
    end

    assign q[WIDTH-1:CONTROL] = payload;
  end

endmodule
