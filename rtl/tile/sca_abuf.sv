// Iguana-SCA activation buffer
module sca_abuf
  import sca_pkg::*;
#(
  parameter int PES = PES_PER_TILE,
  parameter int DEPTH = BUF_DEPTH,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int PTR_W = INDEX_BITS + 1
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          start,
  input  logic [1:0]                    in_valid,
  input  logic [1:0][ELEM_W-1:0]        in_data,
  input  logic [PES-1:0][PTR_W-1:0]     read_ptr,
  output logic [DEPTH-1:0][ELEM_W-1:0]  entries,
  output logic [1:0]                    credit
);

  logic [PTR_W-1:0]  write_ptr;
  logic [PTR_W-1:0]  free_ptr;
  logic [PES-1:0]    past_first;
  logic [PES-1:0]    past_second;
  logic [1:0]        freed;

  // write up to two elements
  always_ff @(posedge clk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (in_valid[0] && write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
        entries[i] <= in_data[0];
      end else if (in_valid[1] && write_ptr[INDEX_BITS-1:0] + INDEX_BITS'(1) == INDEX_BITS'(i)) begin
        entries[i] <= in_data[1];
      end
    end
  end

  // free the oldest entries once every PE has passed them
  // The slowest pointer moves by at most two a cycle, so two checks suffice.
  always_comb begin
    for (int k = 0; k < PES; k++) begin
      past_first[k] = (read_ptr[k] - free_ptr) >= PTR_W'(1);
      past_second[k] = (read_ptr[k] - free_ptr) >= PTR_W'(2);
    end
    freed = (&past_second) ? 2'd2 : (&past_first) ? 2'd1 : 2'd0;
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      write_ptr <= '0;
      free_ptr <= '0;
      credit <= 2'd0;
    end else begin
      write_ptr <= write_ptr + PTR_W'(in_valid[0]) + PTR_W'(in_valid[1]);
      free_ptr <= free_ptr + PTR_W'(freed);
      credit <= freed;
    end
  end

endmodule
