// Iguana-SCA tile testbench
`timescale 1ns / 1ps

module sca_tile_tb;

  localparam int PES = 6;
  localparam int LINKS = PES + 1;
  localparam int ACTIVATION = PES;
  localparam int DEPTH = 16;
  localparam int MAX_ELEMENTS = 4096;
  localparam int MAX_RECORDS = 32768;
  localparam int RESET_CYCLES = 8;
  localparam int DRAIN_CYCLES = PES + 4;
  localparam int TAIL_CYCLES = 40;
  localparam int MAX_ERRORS = 20;
  localparam int GLOBAL_CYCLES = 400000;

  // record tags
  localparam logic [7:0] TAG_HEADER = 8'hA0;
  localparam logic [7:0] TAG_LAYER = 8'hB0;
  localparam logic [7:0] TAG_SCALE = 8'hB1;
  localparam logic [7:0] TAG_ELEMENT = 8'hC0;
  localparam logic [7:0] TAG_RUN = 8'hC1;
  localparam logic [7:0] TAG_COUNTS = 8'hD0;
  localparam logic [7:0] TAG_BEAT = 8'hD1;
  localparam logic [7:0] TAG_CASE = 8'hD2;
  localparam logic [7:0] TAG_LAYER_END = 8'hE0;
  localparam logic [7:0] TAG_END = 8'hF0;
  localparam logic [31:0] MAGIC = 32'h5CA7_711E;

  localparam logic [29:0] END_ELEMENT = 30'h2000_0000;

  typedef enum int {
    DONE_LOW,
    DONE_HIGH,
    DONE_CLEARING,
    DONE_FREE
  } done_state_t;

  // tile ports
  logic core_clk;
  logic core_rst_n;
  logic [2*PES-1:0] w_valid;
  logic [60*PES-1:0] w_data;
  logic [2*PES-1:0] w_credit;
  logic [1:0] a_valid;
  logic [59:0] a_data;
  logic [1:0] a_credit;
  logic cfg_start;
  logic cfg_accumulate;
  logic cfg_relu;
  logic [32*PES-1:0] cfg_scale;
  logic r_valid;
  logic [8*PES-1:0] r_data;
  logic r_overflow;
  logic r_done;
  logic [PES-1:0] r_step;
  logic [PES-1:0] r_match;
  logic scan_en;
  logic [15:0] scan_in;
  logic [15:0] scan_out;

  sca_tile dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .w_valid        (w_valid),
    .w_data         (w_data),
    .w_credit       (w_credit),
    .a_valid        (a_valid),
    .a_data         (a_data),
    .a_credit       (a_credit),
    .cfg_start      (cfg_start),
    .cfg_accumulate (cfg_accumulate),
    .cfg_relu       (cfg_relu),
    .cfg_scale      (cfg_scale),
    .r_valid        (r_valid),
    .r_data         (r_data),
    .r_overflow     (r_overflow),
    .r_done         (r_done),
    .r_step         (r_step),
    .r_match        (r_match),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // vectors
  logic [79:0] records [MAX_RECORDS];
  int record_count;
  int pc;
  string test_name;
  real period_ns;

  // layer settings
  int layer_number;
  bit layer_accumulate;
  bit layer_relu;
  bit layer_throttle;
  bit layer_latency;
  bit layer_dead_rate;
  int layer_gap;
  int layer_reset_before;
  int layer_abort_mode;
  int layer_abort_length;
  int layer_abort_delay;
  logic [31:0] layer_scale [PES];
  int expected_steps [PES];
  int expected_matches [PES];
  logic [63:0] expected_data;
  logic expected_overflow;
  bit expected_beat_given;
  string case_name [PES];

  // streams and credits
  logic [29:0] stream [LINKS][MAX_ELEMENTS];
  int stream_length [LINKS];
  int sent [LINKS];
  int outstanding [LINKS];
  int first_credit [LINKS];
  int pair_run;
  bit pair_run_open;

  // observed activity
  int step_count [PES];
  int match_count [PES];
  int first_step_cycle [PES];
  int last_step_cycle [PES];
  int step_gaps [PES];
  int first_match_cycle [PES];
  int last_match_cycle [PES];

  // sequencing state
  int cycle;
  int edges;
  int errors;
  bit reset_now;
  bit start_now;
  bit sending;
  bit layer_active;
  bit layer_complete;
  bit cfg_hold;
  bit done_seen;
  bit done_before_start;
  done_state_t done_state;
  int start_cycle;
  int clear_cycle;
  int done_cycle;
  int done_low_cycle;
  int beat_due;
  int total_layers;
  logic [63:0] noise;

  // generate the clock
  initial begin
    period_ns = 0.9375;
    if ($value$plusargs("period_ns=%f", period_ns))
      $display("CLOCK period_ns=%0.4f", period_ns);
    core_clk = 1'b0;
    forever begin
      #(period_ns / 2.0) core_clk = 1'b1;
      #(period_ns / 2.0) core_clk = 1'b0;
    end
  end

  // stop a run that hangs
  always @(posedge core_clk) begin
    edges++;
    if (edges > GLOBAL_CYCLES) begin
      $display("ERROR watchdog: %0d cycles without finishing the program", GLOBAL_CYCLES);
      errors++;
      conclude();
    end
  end

  task automatic conclude();
    if (errors == 0) begin
      $display("SUMMARY test=%s layers=%0d cycles=%0d errors=0", test_name, total_layers, cycle);
      $display("FIGURE cycles %0d", cycle);
      $display("BENCH PASS");
      $finish;
    end else begin
      $display("SUMMARY test=%s layers=%0d cycles=%0d errors=%0d", test_name, total_layers, cycle, errors);
      $display("BENCH FAIL");
      $fatal(1, "tile testbench failed");
    end
  endtask

  task automatic error(string message);
    errors++;
    $display("ERROR cycle=%0d layer=%0d %s", cycle, layer_number, message);
    if (errors >= MAX_ERRORS) conclude();
  endtask

  function automatic int minimum(int a, int b);
    return (a < b) ? a : b;
  endfunction

  function automatic logic [63:0] next_noise(logic [63:0] state);
    logic [63:0] x;
    x = state;
    x = x ^ (x << 13);
    x = x ^ (x >> 7);
    x = x ^ (x << 17);
    return x;
  endfunction

  // load the vectors
  task automatic load_records();
    string path;
    for (int i = 0; i < MAX_RECORDS; i++) records[i] = '0;
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "(none)";
      error("no +test=NAME given");
      conclude();
    end
    path = $sformatf("tests/cases/tile/%s.hex", test_name);
    $readmemh(path, records);
    if (records[0][79:72] != TAG_HEADER || records[0][63:32] != MAGIC) begin
      error($sformatf("%s is missing or has no header", path));
      conclude();
    end
    record_count = int'(records[0][31:0]);
    if (record_count < 2 || record_count > MAX_RECORDS || records[record_count-1][79:72] != TAG_END) begin
      error($sformatf("%s is cut short (%0d records)", path, record_count));
      conclude();
    end
    $display("LOAD test=%s records=%0d", test_name, record_count);
    pc = 1;
  endtask

  // decode one layer
  task automatic append(int link, logic [29:0] element);
    if (link >= LINKS) begin
      error($sformatf("record names link %0d", link));
      return;
    end
    if (stream_length[link] >= MAX_ELEMENTS - 1) begin
      error($sformatf("link %0d holds more than %0d elements", link, MAX_ELEMENTS - 1));
      return;
    end
    stream[link][stream_length[link]] = element;
    stream_length[link]++;
  endtask

  task automatic expand_run(int link, logic [63:0] data);
    int count;
    int stride;
    logic [11:0] index;
    count = int'(data[43:32]);
    stride = int'(data[55:44]);
    index = data[19:8];
    for (int i = 0; i < count; i++) begin
      append(link, {1'b0, (i == count - 1) ? data[28] : 1'b0, data[27:20], index, data[7:0]});
      index = index + 12'(stride);
    end
  endtask

  task automatic read_layer(output bit finished);
    logic [79:0] record;
    logic [7:0] tag;
    logic [7:0] argument;
    logic [63:0] data;
    finished = 1'b0;
    record = records[pc];
    if (record[79:72] == TAG_END) begin
      finished = 1'b1;
      return;
    end
    if (record[79:72] != TAG_LAYER) begin
      error($sformatf("record %0d is no layer header", pc));
      conclude();
    end
    data = record[63:0];
    layer_number = total_layers + 1;
    layer_accumulate = data[0];
    layer_relu = data[1];
    layer_throttle = data[2];
    layer_latency = data[3];
    layer_dead_rate = data[4];
    layer_gap = int'(data[15:8]);
    layer_reset_before = int'(data[23:16]);
    layer_abort_mode = int'(data[25:24]);
    layer_abort_length = int'(data[39:32]);
    layer_abort_delay = int'(data[55:40]);
    expected_beat_given = 1'b0;
    expected_data = '0;
    expected_overflow = 1'b0;
    for (int k = 0; k < PES; k++) begin
      layer_scale[k] = 32'h3F80_0000;
      expected_steps[k] = 0;
      expected_matches[k] = 0;
      case_name[k] = "";
    end
    for (int k = 0; k < LINKS; k++) stream_length[k] = 0;
    pc++;
    forever begin
      if (pc >= record_count) begin
        error("layer not closed before the end of the vectors");
        conclude();
      end
      record = records[pc];
      tag = record[79:72];
      argument = record[71:64];
      data = record[63:0];
      pc++;
      case (tag)
        TAG_SCALE: layer_scale[argument[2:0]] = data[31:0];
        TAG_ELEMENT: append(int'(argument), data[29:0]);
        TAG_RUN: expand_run(int'(argument), data);
        TAG_COUNTS: begin
          expected_steps[argument[2:0]] = int'(data[31:0]);
          expected_matches[argument[2:0]] = int'(data[63:32]);
        end
        TAG_BEAT: begin
          expected_data = data;
          expected_overflow = argument[0];
          expected_beat_given = 1'b1;
        end
        TAG_CASE: begin
          for (int b = 7; b >= 0; b--)
            if (data[8*b +: 8] != 8'h00)
              case_name[argument[2:0]] = $sformatf("%s%c", case_name[argument[2:0]], data[8*b +: 8]);
        end
        TAG_LAYER_END: begin
          for (int k = 0; k < LINKS; k++) append(k, END_ELEMENT);
          return;
        end
        default: begin
          error($sformatf("unknown record %h at %0d", record, pc - 1));
          conclude();
        end
      endcase
    end
  endtask

  // judge the outputs of one cycle
  task automatic check_credits();
    logic [1:0] credit;
    for (int k = 0; k < LINKS; k++) begin
      credit = (k == ACTIVATION) ? a_credit : w_credit[2*k +: 2];
      if (credit == 2'd3) begin
        error($sformatf("link %0d returned 3 credits in one cycle", k));
      end else if (int'(credit) > outstanding[k]) begin
        error($sformatf("link %0d returned %0d credits with %0d elements held", k, credit, outstanding[k]));
        outstanding[k] = 0;
      end else begin
        outstanding[k] -= int'(credit);
      end
      if (credit != 2'd0 && layer_active && first_credit[k] < 0) first_credit[k] = cycle;
    end

    // count cycles that free two entries
    if (layer_dead_rate && layer_active && first_credit[ACTIVATION] >= 0 && pair_run_open) begin
      if (a_credit == 2'd2) pair_run++;
      else pair_run_open = 1'b0;
    end
  endtask

  task automatic check_steps();
    if ((r_match & ~r_step) != '0)
      error($sformatf("r_match %b without r_step %b", r_match, r_step));
    if (layer_active && !done_seen) begin
      for (int k = 0; k < PES; k++) begin
        if (r_step[k]) begin
          step_count[k]++;
          if (first_step_cycle[k] < 0) first_step_cycle[k] = cycle;
          else if (last_step_cycle[k] != cycle - 1) step_gaps[k]++;
          last_step_cycle[k] = cycle;
        end
        if (r_match[k]) begin
          match_count[k]++;
          if (first_match_cycle[k] < 0) first_match_cycle[k] = cycle;
          last_match_cycle[k] = cycle;
        end
      end
    end else if (r_step != '0) begin
      error($sformatf("r_step %b outside a layer", r_step));
    end
  endtask

  task automatic report_latency(string name, int measured [PES], int expected);
    $display("LATENCY name=%s cycles=%0d expected=%0d", name, measured[0], expected);
    for (int k = 0; k < PES; k++)
      if (measured[k] != expected)
        error($sformatf("latency %s of PE %0d is %0d, expected %0d", name, k, measured[k], expected));
  endtask

  task automatic report_single(string name, int measured, int expected);
    $display("LATENCY name=%s cycles=%0d expected=%0d", name, measured, expected);
    if (measured != expected)
      error($sformatf("latency %s is %0d, expected %0d", name, measured, expected));
  endtask

  // Every latency counts from the step edge that the first element allows, two edges after the cycle in which it was sent.
  task automatic report_step_latencies();
    int first_step_edge;
    int measured [PES];
    first_step_edge = start_cycle + 1 + 2;
    for (int k = 0; k < PES; k++) measured[k] = first_step_cycle[k] - 1 - first_step_edge;
    report_latency("step_to_r_step", measured, 1);
    for (int k = 0; k < PES; k++) measured[k] = first_match_cycle[k] - 1 - first_step_edge;
    report_latency("step_to_r_match", measured, 1);
    for (int k = 0; k < PES; k++) measured[k] = first_credit[k] - 1 - first_step_edge;
    report_latency("step_to_w_credit", measured, 1);
    report_single("step_to_a_credit", first_credit[ACTIVATION] - 1 - first_step_edge, 1);
    for (int k = 0; k < PES; k++) measured[k] = (step_gaps[k] == 0) ? 1 : 0;
    report_latency("step_interval", measured, 1);
    for (int k = 0; k < PES; k++) measured[k] = (done_cycle - 1) - (last_match_cycle[k] - 2);
    report_latency("last_match_to_r_done", measured, 5);
    for (int k = 0; k < PES; k++) measured[k] = (done_cycle - 1) - (last_match_cycle[k] - 2 + 4);
    report_latency("update_to_r_done", measured, 1);
    if (done_before_start)
      report_single("start_to_r_done_low", done_low_cycle - 1 - start_cycle, 2);
  endtask

  task automatic report_dead_rate();
    int first_removal_edge;
    first_removal_edge = start_cycle + 1 + 2;
    report_single("dead_to_a_credit", first_credit[ACTIVATION] - 1 - first_removal_edge, 1);
    report_single("dead_pair_cycles", pair_run, (stream_length[ACTIVATION] - 1) / 2);
  endtask

  task automatic finish_layer_work();
    string line;
    done_seen = 1'b1;
    done_cycle = cycle;
    sending = 1'b0;
    $display("DONE layer=%0d cycles=%0d", layer_number, cycle - start_cycle);

    // check credits and streams
    for (int k = 0; k < LINKS; k++) begin
      if (sent[k] != stream_length[k])
        error($sformatf("r_done with %0d of %0d elements of link %0d sent", sent[k], stream_length[k], k));
      if (outstanding[k] != 0)
        error($sformatf("r_done with %0d credits of link %0d not returned", outstanding[k], k));
    end

    // check step and match counts
    for (int k = 0; k < PES; k++) begin
      if (case_name[k] != "")
        $display("TAP case=%s steps=%0d expected=%0d", case_name[k], step_count[k], expected_steps[k]);
      if (step_count[k] != expected_steps[k])
        error($sformatf("PE %0d made %0d steps, expected %0d", k, step_count[k], expected_steps[k]));
      if (match_count[k] != expected_matches[k])
        error($sformatf("PE %0d made %0d matches, expected %0d", k, match_count[k], expected_matches[k]));
      if (match_count[k] > 0 && done_cycle < last_match_cycle[k] + 4)
        error($sformatf("r_done rose %0d cycles after the last match of PE %0d", done_cycle - last_match_cycle[k] + 1, k));
    end
    line = "";
    for (int k = 0; k < PES; k++) line = $sformatf("%s %0d/%0d", line, step_count[k], match_count[k]);
    $display("COUNTS layer=%0d steps/matches:%s", layer_number, line);

    if (layer_latency) report_step_latencies();
    if (layer_dead_rate) report_dead_rate();

    if (layer_accumulate) begin
      layer_complete = 1'b1;
      cfg_hold = 1'b0;
    end else begin
      beat_due = cycle + DRAIN_CYCLES;
    end
  endtask

  task automatic check_done();
    case (done_state)
      DONE_LOW: if (r_done) error("r_done high with no finished layer");
      DONE_HIGH: if (!r_done) error("r_done fell before the next cfg_start");
      DONE_CLEARING: begin
        if (!r_done && done_low_cycle < 0) done_low_cycle = cycle;
        if (cycle < clear_cycle) begin
          if (r_done != done_before_start) error("r_done changed before the start reached it");
        end else begin
          if (r_done) error("r_done still high two cycles after cfg_start");
          done_state = DONE_FREE;
        end
      end
      DONE_FREE: begin
        if (r_done) begin
          done_state = DONE_HIGH;
          finish_layer_work();
        end
      end
      default: error("bad done state");
    endcase
  endtask

  task automatic check_beat();
    int latest;
    if (r_valid && cycle != beat_due) error("r_valid with no beat due");
    if (cycle != beat_due) return;
    beat_due = -1;
    layer_complete = 1'b1;
    cfg_hold = 1'b0;
    if (!r_valid) begin
      error($sformatf("no r_valid %0d cycles after r_done", DRAIN_CYCLES));
      return;
    end
    $display("BEAT layer=%0d data=%016h overflow=%0d expected=%016h overflow=%0d", layer_number, r_data,
             r_overflow, expected_data, expected_overflow);
    if (layer_latency) begin
      latest = 0;
      for (int k = 0; k < PES; k++) if (last_match_cycle[k] > latest) latest = last_match_cycle[k];
      report_single("r_done_to_r_valid", cycle - done_cycle, DRAIN_CYCLES);
      report_single("update_to_r_valid", (cycle - 1) - (latest - 2 + 4), DRAIN_CYCLES + 1);
    end
    if (!expected_beat_given) begin
      error("vectors give no expected beat for this layer");
      return;
    end
    for (int k = 0; k < PES; k++)
      if (r_data[8*k +: 8] !== expected_data[8*k +: 8])
        error($sformatf("channel %0d result %02h, expected %02h", k, r_data[8*k +: 8], expected_data[8*k +: 8]));
    if (r_overflow !== expected_overflow)
      error($sformatf("r_overflow %0d, expected %0d", r_overflow, expected_overflow));
  endtask

  task automatic monitor();
    if ($isunknown({r_valid, r_data, r_overflow, r_done, r_step, r_match, w_credit, a_credit, scan_out}))
      error("unknown value on an output after reset");
    if (scan_out !== '0) error("scan_out not low");
    check_credits();
    check_steps();
    check_done();
    check_beat();
  endtask

  // drive the inputs of one cycle
  task automatic begin_layer();
    cfg_start = 1'b1;
    cfg_hold = 1'b1;
    start_cycle = cycle;
    sending = 1'b1;
    layer_active = 1'b1;
    layer_complete = 1'b0;
    done_seen = 1'b0;
    done_before_start = (done_state == DONE_HIGH);
    done_state = DONE_CLEARING;
    clear_cycle = cycle + 3;
    done_low_cycle = -1;
    beat_due = -1;
    pair_run = 0;
    pair_run_open = 1'b1;
    for (int k = 0; k < LINKS; k++) begin
      if (outstanding[k] != 0) error($sformatf("start with %0d credits of link %0d not returned", outstanding[k], k));
      outstanding[k] = 0;
      sent[k] = 0;
      first_credit[k] = -1;
    end
    for (int k = 0; k < PES; k++) begin
      step_count[k] = 0;
      match_count[k] = 0;
      first_step_cycle[k] = -1;
      last_step_cycle[k] = -1;
      step_gaps[k] = 0;
      first_match_cycle[k] = -1;
      last_match_cycle[k] = -1;
    end
    $display("START layer=%0d cycle=%0d accumulate=%0d relu=%0d throttle=%0d elements=%0d", layer_number, cycle,
             layer_accumulate, layer_relu, layer_throttle, stream_length[ACTIVATION]);
  endtask

  task automatic drive_link(int k);
    int count;
    logic [59:0] lanes;
    logic [1:0] valid;
    count = 0;
    if (sending && cycle > start_cycle) begin
      count = minimum(2, minimum(DEPTH - outstanding[k], stream_length[k] - sent[k]));
      if (count < 0) count = 0;
      if (layer_throttle) count = minimum(count, int'(noise[9:8]) % 3);
    end
    lanes = {noise[59:30] ^ noise[63:34], noise[29:0]};
    valid = 2'b00;
    if (count >= 1) begin
      lanes[29:0] = stream[k][sent[k]];
      valid = 2'b01;
    end
    if (count == 2) begin
      lanes[59:30] = stream[k][sent[k] + 1];
      valid = 2'b11;
    end
    sent[k] += count;
    outstanding[k] += count;
    if (k == ACTIVATION) begin
      a_valid = valid;
      a_data = lanes;
    end else begin
      w_valid[2*k +: 2] = valid;
      w_data[60*k +: 60] = lanes;
    end
  endtask

  task automatic drive();
    noise = next_noise(noise);
    cfg_start = 1'b0;
    scan_en = 1'b0;
    scan_in = '0;
    if (reset_now) begin
      core_rst_n = 1'b0;
      w_valid = '0;
      a_valid = '0;
      w_data = '0;
      a_data = '0;
      cfg_accumulate = 1'b0;
      cfg_relu = 1'b0;
      cfg_scale = '0;
      return;
    end
    core_rst_n = 1'b1;
    if (start_now) begin_layer();

    // The settings carry noise between layers, where the tile must ignore them.
    if (cfg_hold) begin
      cfg_accumulate = layer_accumulate;
      cfg_relu = layer_relu;
      for (int k = 0; k < PES; k++) cfg_scale[32*k +: 32] = layer_scale[k];
    end else begin
      cfg_accumulate = noise[0];
      cfg_relu = noise[1];
      for (int k = 0; k < PES; k++) cfg_scale[32*k +: 32] = noise[63:32] ^ 32'(k * 32'h9E37_79B9);
    end

    for (int k = 0; k < LINKS; k++) begin
      drive_link(k);
      noise = next_noise(noise);
    end
  endtask

  task automatic tick();
    @(negedge core_clk);
    cycle++;
    if (!reset_now) monitor();
    drive();
  endtask

  // sequence the layers
  task automatic apply_reset(int length);
    $display("RESET cycle=%0d length=%0d", cycle + 1, length);
    reset_now = 1'b1;
    sending = 1'b0;
    layer_active = 1'b0;
    cfg_hold = 1'b0;
    beat_due = -1;
    repeat (length) tick();
    reset_now = 1'b0;
    for (int k = 0; k < LINKS; k++) outstanding[k] = 0;
    done_state = DONE_LOW;
  endtask

  task automatic run_layer();
    int limit;
    int total;
    bit aborted;
    total = 0;
    for (int k = 0; k < PES; k++) total += stream_length[k];
    limit = 2000 + 16 * stream_length[ACTIVATION] + 4 * total;
    aborted = 1'b0;

    if (layer_reset_before > 0) apply_reset(layer_reset_before);
    repeat (layer_gap) tick();

    // start in this cycle
    start_now = 1'b1;
    tick();
    start_now = 1'b0;

    while (!layer_complete) begin
      tick();
      if (layer_abort_mode == 1 && cycle == start_cycle + layer_abort_delay) aborted = 1'b1;
      if (layer_abort_mode == 2 && done_seen && cycle == done_cycle + layer_abort_delay) aborted = 1'b1;
      if (aborted) begin
        $display("ABORT layer=%0d cycle=%0d", layer_number, cycle);
        apply_reset(layer_abort_length);
        break;
      end
      if (cycle - start_cycle > limit) begin
        error($sformatf("watchdog: layer not finished after %0d cycles", limit));
        conclude();
      end
    end
    if (layer_abort_mode != 0 && !aborted) error("layer finished before its abort point");
    total_layers++;
  endtask

  initial begin : sequencer
    bit finished;
    cycle = 1;
    edges = 0;
    errors = 0;
    total_layers = 0;
    layer_number = 0;
    noise = 64'h9E37_79B9_7F4A_7C15;
    reset_now = 1'b1;
    start_now = 1'b0;
    sending = 1'b0;
    layer_active = 1'b0;
    layer_complete = 1'b0;
    cfg_hold = 1'b0;
    done_seen = 1'b0;
    done_before_start = 1'b0;
    done_state = DONE_LOW;
    beat_due = -1;
    start_cycle = 0;
    done_cycle = 0;
    pair_run = 0;
    pair_run_open = 1'b0;
    for (int k = 0; k < LINKS; k++) begin
      stream_length[k] = 0;
      sent[k] = 0;
      outstanding[k] = 0;
    end
    drive();
    load_records();

    apply_reset(RESET_CYCLES);
    forever begin
      read_layer(finished);
      if (finished) break;
      run_layer();
    end

    // watch the idle tail
    repeat (TAIL_CYCLES) tick();
    conclude();
  end

endmodule
