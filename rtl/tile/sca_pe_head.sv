// Iguana-SCA stream head registers
module sca_pe_head
  import sca_pkg::*;
#(
  parameter int DEPTH = BUF_DEPTH,
  parameter int KEY_W = ELEM_W - VALUE_W,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int PTR_W = INDEX_BITS + 1
) (
  input  logic                             clk,
  input  logic                             clear,
  input  logic [DEPTH-1:0][KEY_W-1:0]      entries,
  input  logic [1:0]                       in_valid,
  input  logic [1:0][KEY_W-1:0]            in_key,
  input  logic [1:0]                       remove,
  output logic [PTR_W-1:0]                 read_ptr,
  output logic                             head_valid,
  output logic                             next_valid,
  output logic [KEY_W-1:0]                 head,
  output logic [KEY_W-1:0]                 next
);

  logic [PTR_W-1:0]          count;
  logic [PTR_W-1:0]          count_d;
  logic [INDEX_BITS-1:0]     third_index;
  logic [INDEX_BITS-1:0]     fourth_index;
  logic [3:0][KEY_W-1:0]     stored;
  logic [3:0][KEY_W-1:0]     cand;
  logic [3:0]                cand_valid;
  logic [KEY_W-1:0]          head_d;
  logic [KEY_W-1:0]          next_d;
  logic                      head_valid_d;
  logic                      next_valid_d;

  // read the two entries behind the head registers
  assign third_index = read_ptr[INDEX_BITS-1:0] + INDEX_BITS'(2);
  assign fourth_index = read_ptr[INDEX_BITS-1:0] + INDEX_BITS'(3);
  assign stored[0] = head;
  assign stored[1] = next;
  assign stored[2] = entries[third_index];
  assign stored[3] = entries[fourth_index];

  // build the stream as seen from the head, offsets 0 to 3
  // Every candidate comes from registers or the pin register, so only the
  // final choice by the removal count lies in the compare loop.
  always_comb begin
    for (int o = 0; o < 4; o++) begin
      if (count > PTR_W'(o)) begin
        cand[o] = stored[o];
        cand_valid[o] = 1'b1;
      end else if (count == PTR_W'(o)) begin
        cand[o] = in_key[0];
        cand_valid[o] = in_valid[0];
      end else if (count == PTR_W'(o - 1)) begin
        cand[o] = in_key[1];
        cand_valid[o] = in_valid[1];
      end else begin
        cand[o] = in_key[1];
        cand_valid[o] = 1'b0;
      end
    end
  end

  // advance by the removal count
  always_comb begin
    case (remove)
      2'd1: begin
        head_d = cand[1];
        next_d = cand[2];
        head_valid_d = cand_valid[1];
        next_valid_d = cand_valid[2];
      end
      2'd2: begin
        head_d = cand[2];
        next_d = cand[3];
        head_valid_d = cand_valid[2];
        next_valid_d = cand_valid[3];
      end
      default: begin
        head_d = cand[0];
        next_d = cand[1];
        head_valid_d = cand_valid[0];
        next_valid_d = cand_valid[1];
      end
    endcase
  end

  // count the elements held for this PE
  // A register rather than the pointer difference, to keep the subtraction
  // out of the candidate selection.
  assign count_d = count + PTR_W'(in_valid[0]) + PTR_W'(in_valid[1]) - PTR_W'(remove);

  always_ff @(posedge clk) begin
    if (clear) begin
      read_ptr <= '0;
      count <= '0;
      head_valid <= 1'b0;
      next_valid <= 1'b0;
    end else begin
      read_ptr <= read_ptr + PTR_W'(remove);
      count <= count_d;
      head_valid <= head_valid_d;
      next_valid <= next_valid_d;
    end
  end

  always_ff @(posedge clk) begin
    head <= head_d;
    next <= next_d;
  end

endmodule
