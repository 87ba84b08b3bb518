// Iguana-SCA processing element
module sca_pe
  import sca_pkg::*;
#(
  parameter int DEPTH = BUF_DEPTH,
  localparam int INDEX_BITS = $clog2(DEPTH),
  localparam int PTR_W = INDEX_BITS + 1,
  localparam int KEY_W = ELEM_W - VALUE_W
) (
  input  logic                          clk,
  input  logic                          rst,
  input  logic                          start,
  input  logic                          scan_en,

  input  logic [1:0]                    w_valid,
  input  logic [1:0][ELEM_W-1:0]        w_data,

  input  logic [DEPTH-1:0][ELEM_W-1:0]  a_entries,
  input  logic [1:0]                    a_valid,
  input  logic [1:0][ELEM_W-1:0]        a_data,
  output logic [PTR_W-1:0]              a_read_ptr,

  input  logic                          drain_read,
  output logic [ACC_W-1:0]              sum,
  output logic                          nan_flag,
  output logic                          overflow_flag,

  output logic                          idle,
  output logic                          step,
  output logic                          match,
  output logic [1:0]                    w_removed
);

  // key fields
  localparam int KEY_END = ELEM_END - VALUE_W;
  localparam int KEY_LAST = ELEM_LAST - VALUE_W;
  localparam int KEY_TAP_LSB = INDEX_W;

  logic                          gclk;
  logic                          clock_enable;
  logic                          clear;

  logic [DEPTH-1:0][ELEM_W-1:0]  w_entries;
  logic [PTR_W-1:0]              w_write_ptr;
  logic [DEPTH-1:0][KEY_W-1:0]   w_keys;
  logic [DEPTH-1:0][KEY_W-1:0]   a_keys;
  logic [1:0][KEY_W-1:0]         w_in_key;
  logic [1:0][KEY_W-1:0]         a_in_key;

  // verilator lint_off UNUSEDSIGNAL
  logic [PTR_W-1:0]              w_read_ptr;
  // verilator lint_on UNUSEDSIGNAL
  logic                          w_head_valid;
  logic                          w_next_valid;
  logic [KEY_W-1:0]              w_head;
  logic [KEY_W-1:0]              w_next;
  logic                          a_head_valid;
  logic                          a_next_valid;
  logic [KEY_W-1:0]              a_head;
  logic [KEY_W-1:0]              a_next;

  logic [TAP_W:0]                w_head_tap;
  logic [TAP_W:0]                w_next_tap;
  logic [TAP_W:0]                a_head_tap;
  logic [TAP_W:0]                a_next_tap;
  logic [INDEX_W-1:0]            w_index;
  logic [INDEX_W-1:0]            a_index;
  logic                          both;
  logic                          finish;
  logic                          w_dead;
  logic                          a_dead;
  logic                          same_tap;
  logic                          index_equal;
  logic                          w_index_less;
  logic                          a_index_less;
  logic                          step_now;
  logic                          match_now;
  logic [1:0]                    w_remove;
  logic [1:0]                    a_remove;
  logic                          finished;

  logic [VALUE_W-1:0]            w_value;
  logic [VALUE_W-1:0]            a_value;
  logic [PROD_W-1:0]             product;
  logic                          product_sign;
  logic                          product_nan;
  logic                          busy;

  logic                          clear_sum;
  logic [ACC_W-1:0]              addend;
  logic [ACC_W-1:0]              sum_d;
  logic                          add_overflow;

  // gate the clock while the PE has nothing to do
  // Incoming elements count as a head present, because they are written
  // into the head registers at the same edge as into the buffer.
  assign clock_enable = rst
                      | start
                      | w_head_valid
                      | a_head_valid
                      | (|w_valid)
                      | (|a_valid)
                      | busy
                      | drain_read
                      | clear_sum;

  sca_clkgate u_clkgate (
    .clk         (clk),
    .enable      (clock_enable),
    .test_enable (scan_en),
    .gated_clk   (gclk)
  );

  assign clear = rst | start;

  // write the weight buffer
  always_ff @(posedge gclk) begin
    for (int i = 0; i < DEPTH; i++) begin
      if (w_valid[0] && w_write_ptr[INDEX_BITS-1:0] == INDEX_BITS'(i)) begin
        w_entries[i] <= w_data[0];
      end else if (w_valid[1] && w_write_ptr[INDEX_BITS-1:0] + INDEX_BITS'(1) == INDEX_BITS'(i)) begin
        w_entries[i] <= w_data[1];
      end
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      w_write_ptr <= '0;
    end else begin
      w_write_ptr <= w_write_ptr + PTR_W'(w_valid[0]) + PTR_W'(w_valid[1]);
    end
  end

  // strip the values off the keys
  always_comb begin
    for (int i = 0; i < DEPTH; i++) begin
      w_keys[i] = w_entries[i][ELEM_W-1:VALUE_W];
      a_keys[i] = a_entries[i][ELEM_W-1:VALUE_W];
    end
    for (int i = 0; i < 2; i++) begin
      w_in_key[i] = w_data[i][ELEM_W-1:VALUE_W];
      a_in_key[i] = a_data[i][ELEM_W-1:VALUE_W];
    end
  end

  // head registers of both streams
  sca_pe_head #(
    .DEPTH (DEPTH),
    .KEY_W (KEY_W)
  ) u_w_head (
    .clk        (gclk),
    .clear      (clear),
    .entries    (w_keys),
    .in_valid   (w_valid),
    .in_key     (w_in_key),
    .remove     (w_remove),
    .read_ptr   (w_read_ptr),
    .head_valid (w_head_valid),
    .next_valid (w_next_valid),
    .head       (w_head),
    .next       (w_next)
  );

  sca_pe_head #(
    .DEPTH (DEPTH),
    .KEY_W (KEY_W)
  ) u_a_head (
    .clk        (gclk),
    .clear      (clear),
    .entries    (a_keys),
    .in_valid   (a_valid),
    .in_key     (a_in_key),
    .remove     (a_remove),
    .read_ptr   (a_read_ptr),
    .head_valid (a_head_valid),
    .next_valid (a_next_valid),
    .head       (a_head),
    .next       (a_next)
  );

  // compare the heads
  assign w_head_tap = {w_head[KEY_END], w_head[KEY_TAP_LSB +: TAP_W]};
  assign w_next_tap = {w_next[KEY_END], w_next[KEY_TAP_LSB +: TAP_W]};
  assign a_head_tap = {a_head[KEY_END], a_head[KEY_TAP_LSB +: TAP_W]};
  assign a_next_tap = {a_next[KEY_END], a_next[KEY_TAP_LSB +: TAP_W]};
  assign w_index = w_head[INDEX_W-1:0];
  assign a_index = a_head[INDEX_W-1:0];

  assign both = w_head_valid & a_head_valid;
  assign finish = both & w_head[KEY_END] & a_head[KEY_END];
  assign w_dead = both & (w_head_tap < a_head_tap);
  assign a_dead = both & (a_head_tap < w_head_tap);
  assign same_tap = both & (w_head_tap == a_head_tap) & ~w_head[KEY_END];
  assign index_equal = w_index == a_index;
  assign w_index_less = w_index < a_index;
  assign a_index_less = a_index < w_index;

  assign step_now = same_tap;
  assign match_now = same_tap & index_equal;

  // count the elements that leave each stream
  // A dead head takes the next element along when that one is dead too.
  always_comb begin
    w_remove = 2'd0;
    a_remove = 2'd0;
    if (finish || match_now) begin
      w_remove = 2'd1;
      a_remove = 2'd1;
    end else if (w_dead) begin
      w_remove = (w_next_valid && w_next_tap < a_head_tap) ? 2'd2 : 2'd1;
    end else if (a_dead) begin
      a_remove = (a_next_valid && a_next_tap < w_head_tap) ? 2'd2 : 2'd1;
    end else if (same_tap && w_index_less) begin
      w_remove = 2'd1;
      a_remove = {1'b0, w_head[KEY_LAST]};
    end else if (same_tap && a_index_less) begin
      a_remove = 2'd1;
      w_remove = {1'b0, a_head[KEY_LAST]};
    end
  end

  always_ff @(posedge gclk) begin
    if (clear) begin
      finished <= 1'b0;
    end else if (finish) begin
      finished <= 1'b1;
    end
  end

  // report steps and credits on the free clock
  always_ff @(posedge clk) begin
    if (rst) begin
      step <= 1'b0;
      match <= 1'b0;
      w_removed <= 2'd0;
    end else begin
      step <= step_now;
      match <= match_now;
      w_removed <= w_remove;
    end
  end

  // multiply the matched values
  assign w_value = w_entries[w_read_ptr[INDEX_BITS-1:0]][VALUE_W-1:0];
  assign a_value = a_entries[a_read_ptr[INDEX_BITS-1:0]][VALUE_W-1:0];

  sca_pe_product u_product (
    .clk           (gclk),
    .rst           (rst),
    .valid_in      (match_now),
    .weight        (w_value),
    .activation    (a_value),
    .product       (product),
    .nan           (product_nan),
    .busy          (busy)
  );

  // accumulate
  // The drain read is registered, so the sum is cleared one edge after it
  // was read, while the PE is idle.
  always_ff @(posedge gclk) begin
    clear_sum <= rst | drain_read;
  end

  // sign extension and carry in from the product's top bit
  assign product_sign = product[PROD_W-1];
  assign addend = {{(ACC_W - PROD_W){product_sign}}, product};
  assign sum_d = sum + addend + ACC_W'(product_sign);
  assign add_overflow = (sum[ACC_W-1] == product_sign) & (sum_d[ACC_W-1] != sum[ACC_W-1]);

  always_ff @(posedge gclk) begin
    sum <= clear_sum ? '0 : sum_d;
    nan_flag <= clear_sum ? 1'b0 : nan_flag | product_nan;
    overflow_flag <= clear_sum ? 1'b0 : overflow_flag | add_overflow;
  end

  assign idle = finished & ~busy;

endmodule
