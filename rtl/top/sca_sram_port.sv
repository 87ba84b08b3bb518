// Iguana-SCA buffer port arbiter
module sca_sram_port (
  input  logic         clk,
  input  logic         rst,
  input  logic         write_valid,
  input  logic [7:0]   write_address,
  input  logic [127:0] write_data,
  input  logic [1:0]   request,
  input  logic [7:0]   address0,
  input  logic [7:0]   address1,
  output logic [1:0]   grant,
  output logic         ce,
  output logic         we,
  output logic [7:0]   addr,
  output logic [127:0] wdata
);

  logic served_last;

  // The loader only writes while no layer runs, so it simply takes priority.
  assign grant[0] = !write_valid && request[0] && (!request[1] || served_last);
  assign grant[1] = !write_valid && request[1] && (!request[0] || !served_last);

  assign ce = write_valid || grant[0] || grant[1];
  assign we = write_valid;
  assign wdata = write_data;

  // pick the address
  always_comb begin
    if (write_valid) begin
      addr = write_address;
    end else if (grant[1]) begin
      addr = address1;
    end else begin
      addr = address0;
    end
  end

  // remember the feeder served last
  always_ff @(posedge clk) begin
    if (rst) begin
      served_last <= 1'b0;
    end else if (grant[1]) begin
      served_last <= 1'b1;
    end else if (grant[0]) begin
      served_last <= 1'b0;
    end
  end

endmodule
