// Iguana-SCA stream feeder
module sca_feeder
  import sca_pkg::*;
#(
  parameter int CONSUMERS = TILES
) (
  input  logic                   clk,
  input  logic                   rst,
  input  logic                   start,
  input  logic [7:0]             start_word,
  input  logic [TAP_W-1:0]       taps,
  output logic                   read_request,
  output logic [7:0]             read_address,
  input  logic                   read_grant,
  input  logic [127:0]           read_data,
  output logic [1:0]             link_valid,
  output logic [2*ELEM_W-1:0]    link_data,
  input  logic [2*CONSUMERS-1:0] credit,
  output logic                   format_error
);

  localparam int WORD_ENTRIES = 6;

  typedef struct packed {
    logic               reserved;
    logic               last;
    logic [INDEX_W-1:0] index;
    logic [VALUE_W-1:0] value;
  } entry_t;

  typedef struct packed {
    logic               stream_end;
    logic               last;
    logic [TAP_W-1:0]   tap;
    logic [INDEX_W-1:0] index;
    logic [VALUE_W-1:0] value;
  } element_t;

  // stream state
  logic               running;
  logic               end_pending;
  logic               error;
  logic [TAP_W-1:0]   tap;
  logic [TAP_W-1:0]   last_tap;
  logic               hand_valid;
  logic [INDEX_W-1:0] hand_index;
  logic [VALUE_W-1:0] hand_value;

  // head entries, the current and next words and reads
  entry_t             head [2];
  logic [1:0]         head_count;
  logic [125:0]       word;
  logic [125:0]       word_inverted;
  logic               word_reserved;
  logic [2:0]         word_position;
  logic [125:0]       next_word;
  logic [125:0]       next_inverted;
  logic               next_reserved;
  logic               next_valid;
  logic [8:0]         address;
  logic               in_flight;

  // output register and credits
  logic [1:0]         out_valid;
  element_t           out_elem [2];
  logic [CREDIT_W-1:0] credit_count [CONSUMERS];

  assign format_error = error;

  // A word is read only while the next register is free, and lands there. The
  // current word is loaded from it in the cycle that takes its last entry.
  logic word_empty;
  logic landing;

  assign word_empty = word_position == 3'(WORD_ENTRIES);
  assign read_request = running && !end_pending && !address[8] && !in_flight && !next_valid;
  assign read_address = address[7:0];
  assign landing = in_flight && running && !end_pending;

  // Both word registers hold the complement of the word. The flops have only an
  // inverted output, so a held word then costs one inverting mux a bit and no
  // inverter.
  assign word = ~word_inverted;
  assign next_word = ~next_inverted;

  // pick the next two entries behind the heads
  entry_t     next_entry [2];
  entry_t     fill [2];
  logic [1:0] fill_count;

  always_comb begin
    logic [2:0] position;

    for (int i = 0; i < 2; i++) begin
      next_entry[i].reserved = next_reserved;
      next_entry[i].last = next_word[120 + i];
      next_entry[i].index = next_word[20*i + 8 +: INDEX_W];
      next_entry[i].value = next_word[20*i +: VALUE_W];
    end

    // An entry past the end of the current word is entry 0 of the next one.
    for (int i = 0; i < 2; i++) begin
      position = word_position + 3'(i);
      if (word_empty) begin
        fill[i] = next_entry[i];
      end else begin
        fill[i] = next_entry[0];
        if (i == 0 || position != 3'(WORD_ENTRIES)) begin
          fill[i].reserved = word_reserved;
        end
        for (int e = 0; e < WORD_ENTRIES; e++) begin
          if (position == 3'(e)) begin
            fill[i].last = word[120 + e];
            fill[i].index = word[20*e + 8 +: INDEX_W];
            fill[i].value = word[20*e +: VALUE_W];
          end
        end
      end
    end

    if (word_empty) begin
      fill_count = next_valid ? 2'd2 : 2'd0;
    end else if (word_position == 3'(WORD_ENTRIES - 1)) begin
      fill_count = next_valid ? 2'd2 : 2'd1;
    end else begin
      fill_count = 2'd2;
    end
  end

  // check credits
  logic allow_one;
  logic allow_two;

  always_comb begin
    allow_one = 1'b1;
    allow_two = 1'b1;
    for (int c = 0; c < CONSUMERS; c++) begin
      if (credit_count[c] == '0) begin
        allow_one = 1'b0;
      end
      if (credit_count[c] < CREDIT_W'(2)) begin
        allow_two = 1'b0;
      end
    end
  end

  // Send the output register whole. Two elements wait for two credits, which
  // the link rules allow and which keeps the register free of a shift.
  logic [1:0] sent;
  logic [1:0] room;

  always_comb begin
    if (out_valid == 2'b11 && allow_two) begin
      sent = 2'd2;
    end else if (out_valid == 2'b01 && allow_one) begin
      sent = 2'd1;
    end else begin
      sent = 2'd0;
    end
    room = (out_valid == 2'b00 || sent != 2'd0) ? 2'd2 : 2'd0;
  end

  assign link_valid = (sent == 2'd2) ? 2'b11 : (sent == 2'd1) ? 2'b01 : 2'b00;
  assign link_data = {out_elem[1], out_elem[0]};

  // classify the next two entries
  entry_t             a;
  entry_t             b;
  logic               a_make;
  logic               a_drop;
  logic               a_final;
  logic               b_make;
  logic               b_drop;
  logic               b_final;
  logic               hand1_valid;
  logic [INDEX_W-1:0] hand1_index;
  logic [VALUE_W-1:0] hand1_value;
  logic [TAP_W-1:0]   tap1;
  logic               hand2_valid;
  logic [INDEX_W-1:0] hand2_index;
  logic [VALUE_W-1:0] hand2_value;
  logic [TAP_W-1:0]   tap2;
  element_t           candidate [4];
  logic [3:0]         candidate_valid;

  always_comb begin
    logic a_zero;
    logic b_zero;
    logic b_above;

    a = head[0];
    b = head[1];

    // first entry against the element in hand
    a_zero = a.value[6:0] == '0;
    a_make = !a_zero && (!hand_valid || a.index > hand_index);
    a_drop = !a_zero && hand_valid && !(a.index > hand_index);
    a_final = a.last && (tap == last_tap);
    hand1_valid = !a.last && (a_make || hand_valid);
    hand1_index = a_make ? a.index : hand_index;
    hand1_value = a_make ? a.value : hand_value;
    tap1 = a.last ? tap + TAP_W'(1) : tap;

    // second entry against what the first one left in hand
    b_zero = b.value[6:0] == '0;
    b_above = a_make ? (b.index > a.index) : (b.index > hand_index);
    b_make = !b_zero && (!hand1_valid || b_above);
    b_drop = !b_zero && hand1_valid && !b_above;
    b_final = b.last && (tap1 == last_tap);
    hand2_valid = !b.last && (b_make || hand1_valid);
    hand2_index = b_make ? b.index : hand1_index;
    hand2_value = b_make ? b.value : hand1_value;
    tap2 = b.last ? tap1 + TAP_W'(1) : tap1;

    // elements released, in order
    candidate[0] = '{stream_end: 1'b0, last: a.last && !a_make, tap: tap, index: hand_index, value: hand_value};
    candidate[1] = '{stream_end: 1'b0, last: 1'b1, tap: tap, index: a.index, value: a.value};
    candidate[2] = '{stream_end: 1'b0, last: b.last && !b_make, tap: tap1, index: hand1_index, value: hand1_value};
    candidate[3] = '{stream_end: 1'b0, last: 1'b1, tap: tap1, index: b.index, value: b.value};
    candidate_valid[0] = hand_valid && (a_make || a.last);
    candidate_valid[1] = a_make && a.last;
    candidate_valid[2] = hand1_valid && (b_make || b.last);
    candidate_valid[3] = b_make && b.last;
  end

  // decide how many entries to take
  logic       too_many;
  logic       take_one;
  logic       take_two;
  logic       cut;
  logic       send_end;

  always_comb begin
    // One entry releases at most two elements, two entries at most four.
    too_many = (candidate_valid[0] && candidate_valid[1] && (candidate_valid[2] || candidate_valid[3])) ||
               (candidate_valid[2] && candidate_valid[3] && (candidate_valid[0] || candidate_valid[1]));
    take_one = running && !end_pending && (head_count != '0) && !a.reserved && (room != '0);
    take_two = take_one && head_count[1] && !b.reserved && !a_final && !too_many;

    // A reserved word, or the end of the buffer, cuts the stream when it is reached.
    cut = running && !end_pending && ((head_count != '0 && a.reserved) || (head_count == '0 && word_empty && !next_valid && !in_flight && address[8])) && (!hand_valid || room != '0);
    send_end = running && end_pending && (room != '0);
  end

  // pack the released elements
  element_t   emit [2];
  logic [1:0] emit_count;

  always_comb begin
    logic [3:0] chosen;

    chosen = 4'b0000;
    if (take_two) begin
      chosen = candidate_valid;
    end else if (take_one) begin
      chosen = {2'b00, candidate_valid[1:0]};
    end

    emit[0] = '0;
    emit[1] = '0;
    emit_count = 2'd0;
    for (int i = 0; i < 4; i++) begin
      if (chosen[i]) begin
        if (emit_count == 2'd0) begin
          emit[0] = candidate[i];
        end else begin
          emit[1] = candidate[i];
        end
        emit_count = emit_count + 2'd1;
      end
    end

    if (cut) begin
      emit[0] = '{stream_end: 1'b0, last: 1'b1, tap: tap, index: hand_index, value: hand_value};
      emit_count = 2'(hand_valid);
    end
    if (send_end) begin
      emit[0] = '{stream_end: 1'b1, last: 1'b0, tap: '0, index: '0, value: '0};
      emit_count = 2'd1;
    end
  end

  // output register
  always_ff @(posedge clk) begin
    if (rst || start) begin
      out_valid <= 2'b00;
    end else if (room != 2'd0) begin
      out_valid <= (emit_count == 2'd2) ? 2'b11 : (emit_count == 2'd1) ? 2'b01 : 2'b00;
    end
  end

  always_ff @(posedge clk) begin
    if (room != 2'd0) begin
      out_elem[0] <= emit[0];
      out_elem[1] <= emit[1];
    end
  end

  // credit counters
  always_ff @(posedge clk) begin
    for (int c = 0; c < CONSUMERS; c++) begin
      if (rst || start) begin
        credit_count[c] <= CREDIT_W'(BUF_DEPTH);
      end else begin
        credit_count[c] <= credit_count[c] - CREDIT_W'(sent) + CREDIT_W'(credit[2*c +: 2]);
      end
    end
  end

  // stream control
  always_ff @(posedge clk) begin
    if (rst) begin
      running <= 1'b0;
      end_pending <= 1'b0;
      error <= 1'b0;
      hand_valid <= 1'b0;
      tap <= '0;
    end else if (start) begin
      running <= 1'b1;
      end_pending <= 1'b0;
      error <= 1'b0;
      hand_valid <= 1'b0;
      tap <= '0;
    end else begin
      if (take_two) begin
        hand_valid <= hand2_valid;
        tap <= tap2;
      end else if (take_one) begin
        hand_valid <= hand1_valid;
        tap <= tap1;
      end
      if ((take_one && a_drop) || (take_two && b_drop) || cut) begin
        error <= 1'b1;
      end
      if (cut) begin
        hand_valid <= 1'b0;
        end_pending <= 1'b1;
      end
      if ((take_one && a_final) || (take_two && b_final)) begin
        end_pending <= 1'b1;
      end
      if (send_end) begin
        running <= 1'b0;
        end_pending <= 1'b0;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take_two) begin
      hand_index <= hand2_index;
      hand_value <= hand2_value;
    end else if (take_one) begin
      hand_index <= hand1_index;
      hand_value <= hand1_value;
    end
  end

  // layer settings
  always_ff @(posedge clk) begin
    if (start) begin
      last_tap <= taps - TAP_W'(1);
    end
  end

  // word reads
  always_ff @(posedge clk) begin
    if (rst) begin
      in_flight <= 1'b0;
      address <= '0;
    end else begin
      in_flight <= read_grant;
      if (start) begin
        address <= {1'b0, start_word};
      end else if (read_grant) begin
        address <= address + 9'd1;
      end
    end
  end

  // refill the heads
  logic [1:0] taken;
  entry_t     queue [3];
  logic [1:0] count_after [3];
  logic [2:0] position_after [3];
  logic       load_after [3];

  assign taken = take_two ? 2'd2 : take_one ? 2'd1 : 2'd0;

  // Work out every outcome before the take is known, so that it only picks one of three.
  always_comb begin
    logic [1:0] wanted;
    logic [1:0] used;
    logic [3:0] reached;

    queue[0] = (head_count != '0) ? head[0] : fill[0];
    queue[1] = head_count[1] ? head[1] : (head_count[0] ? fill[0] : fill[1]);
    queue[2] = head_count[1] ? fill[0] : fill[1];

    // count the heads and place the word after each take
    for (int n = 0; n < 3; n++) begin
      wanted = 2'd2 - head_count + 2'(n);
      used = (fill_count < wanted) ? fill_count : wanted;
      count_after[n] = head_count - 2'(n) + used;
      reached = word_empty ? 4'(WORD_ENTRIES) + 4'(used) : 4'(word_position) + 4'(used);
      load_after[n] = next_valid && reached >= 4'(WORD_ENTRIES);
      if (reached < 4'(WORD_ENTRIES)) begin
        position_after[n] = 3'(reached);
      end else if (next_valid) begin
        position_after[n] = 3'(reached - 4'(WORD_ENTRIES));
      end else begin
        position_after[n] = 3'(WORD_ENTRIES);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (taken == 2'd0) begin
      head[0] <= queue[0];
      head[1] <= queue[1];
    end else if (taken == 2'd1) begin
      head[0] <= queue[1];
      head[1] <= queue[2];
    end else begin
      head[0] <= fill[0];
      head[1] <= fill[1];
    end
  end

  always_ff @(posedge clk) begin
    if (rst || start) begin
      head_count <= '0;
      word_position <= 3'(WORD_ENTRIES);
      next_valid <= 1'b0;
    end else begin
      head_count <= count_after[taken];
      word_position <= position_after[taken];
      if (landing) begin
        next_valid <= 1'b1;
      end else if (load_after[taken]) begin
        next_valid <= 1'b0;
      end
    end
  end

  // move the next word up
  always_ff @(posedge clk) begin
    if (load_after[taken]) begin
      word_inverted <= next_inverted;
      word_reserved <= next_reserved;
    end
  end

  // Land every granted word, also one that lands after the stream has ended. The
  // next register is free whenever a read is in flight, so the load enable can
  // come straight from a flop.
  always_ff @(posedge clk) begin
    if (in_flight) begin
      next_inverted <= ~read_data[125:0];
      next_reserved <= read_data[127] || read_data[126];
    end
  end

endmodule
