// Iguana-SCA top-level testbench
module sca_top_tb;
  timeunit 1ns;
  timeprecision 1ps;

  localparam int PES = 6;
  localparam int TILES = 8;
  localparam int BEATS = 6;
  localparam int LAYER_WORDS = 48;
  localparam int MAX_LAYERS = 64;
  localparam int MAX_LINES = 16384;
  localparam int MAX_BEATS = 64;
  localparam int TOLERANCE_PERCENT = 10;
  localparam int TOLERANCE_CYCLES = 40;
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FAB_RESET_CYCLES = 4;

  localparam logic [11:0] REG_CTRL = 12'h000;
  localparam logic [11:0] REG_STATUS = 12'h004;
  localparam logic [11:0] REG_TAPS = 12'h008;
  localparam logic [11:0] REG_LAYER_CYCLES = 12'h00C;
  localparam logic [11:0] REG_MAC_COUNT = 12'h010;
  localparam logic [11:0] REG_STEP_COUNT = 12'h014;
  localparam logic [11:0] REG_WSTART = 12'h040;
  localparam logic [11:0] REG_ASTART = 12'h060;
  localparam logic [11:0] REG_SCALE = 12'h080;

  localparam logic [31:0] CTRL_START = 32'h1;
  localparam logic [31:0] CTRL_ACCUMULATE = 32'h2;
  localparam logic [31:0] CTRL_RELU = 32'h4;
  localparam logic [31:0] CTRL_IRQ_EN = 32'h8;
  localparam logic [31:0] ST_BUSY = 32'h1;
  localparam logic [31:0] ST_DONE = 32'h2;
  localparam logic [31:0] ST_ABORTED = 32'h4;
  localparam logic [31:0] ST_FORMAT_ERROR = 32'h8;
  localparam logic [31:0] ST_SETTINGS_ERROR = 32'h10;
  localparam logic [31:0] ST_OVERFLOW = 32'h20;
  localparam logic [31:0] ST_LOAD_ERROR = 32'h40;
  localparam logic [31:0] ST_WRITE_IGNORED = 32'h80;
  localparam logic [31:0] ST_CORE_RESET = 32'h100;
  localparam logic [31:0] ST_CLEAR_ALL = 32'hBE;
  localparam logic [31:0] ST_IRQ_SOURCES = ST_DONE | ST_ABORTED | ST_SETTINGS_ERROR | ST_WRITE_IGNORED;

  localparam int FIELD_CTRL = 0;
  localparam int FIELD_TAPS = 1;
  localparam int FIELD_WSTART = 2;
  localparam int FIELD_ASTART = FIELD_WSTART + PES;
  localparam int FIELD_SCALE = FIELD_ASTART + TILES;
  localparam int FIELD_STATUS = FIELD_SCALE + PES;
  localparam int FIELD_MACS = FIELD_STATUS + 1;
  localparam int FIELD_STEPS = FIELD_STATUS + 2;
  localparam int FIELD_PREDICTED = FIELD_STATUS + 3;
  localparam int FIELD_FLAGS = FIELD_STATUS + 4;
  localparam int FIELD_MIRROR = FIELD_STATUS + 5;
  localparam int FIELD_PACKETS = FIELD_STATUS + 6;
  localparam int FIELD_BEATS = FIELD_PACKETS + 8;

  // Clocks, resets and ports
  logic core_clk = 1'b0;
  logic fab_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic fab_rst_n = 1'b0;
  logic s_axis_tvalid = 1'b0;
  logic s_axis_tready;
  logic [127:0] s_axis_tdata = '0;
  logic s_axis_tlast = 1'b0;
  logic [2:0] s_axis_tdest = '0;
  logic m_axis_tvalid;
  logic m_axis_tready = 1'b0;
  logic [63:0] m_axis_tdata;
  logic m_axis_tlast;
  logic ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0] ahb_htrans = '0;
  logic ahb_hwrite = 1'b0;
  logic [2:0] ahb_hsize = 3'b010;
  logic [31:0] ahb_hwdata = '0;
  logic ahb_hready;
  logic ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic ahb_hresp;
  logic irq;
  logic scan_en = 1'b0;
  logic [153:0] scan_in = '0;
  logic [153:0] scan_out;

  assign ahb_hready = ahb_hreadyout;

  sca_top dut (
    .core_clk(core_clk),
    .core_rst_n(core_rst_n),
    .fab_clk(fab_clk),
    .fab_rst_n(fab_rst_n),
    .s_axis_tvalid(s_axis_tvalid),
    .s_axis_tready(s_axis_tready),
    .s_axis_tdata(s_axis_tdata),
    .s_axis_tlast(s_axis_tlast),
    .s_axis_tdest(s_axis_tdest),
    .m_axis_tvalid(m_axis_tvalid),
    .m_axis_tready(m_axis_tready),
    .m_axis_tdata(m_axis_tdata),
    .m_axis_tlast(m_axis_tlast),
    .ahb_hsel(ahb_hsel),
    .ahb_haddr(ahb_haddr),
    .ahb_htrans(ahb_htrans),
    .ahb_hwrite(ahb_hwrite),
    .ahb_hsize(ahb_hsize),
    .ahb_hwdata(ahb_hwdata),
    .ahb_hready(ahb_hready),
    .ahb_hreadyout(ahb_hreadyout),
    .ahb_hrdata(ahb_hrdata),
    .ahb_hresp(ahb_hresp),
    .irq(irq),
    .scan_en(scan_en),
    .scan_in(scan_in),
    .scan_out(scan_out)
  );

  // Run state
  string test_name = "workload";
  int seed = 1;
  int errors = 0;
  int gap_percent = 20;
  int backpressure_percent = 0;
  bit hold_ready = 1'b0;
  bit stability_check = 1'b1;
  bit irq_enable = 1'b0;
  int unsigned random_state = 32'h1234_5678;
  longint core_cycle = 0;
  real period_ns = 0.9375;

  logic [127:0] load_words [0:MAX_LINES-1];
  logic [31:0] layer_words [0:LAYER_WORDS*MAX_LAYERS];
  int layer_count = 0;
  int measured_cycles [0:MAX_LAYERS-1];
  bit pe_clocks_stopped = 1'b0;

  logic [63:0] beat_data [0:MAX_BEATS-1];
  logic beat_last [0:MAX_BEATS-1];
  int beat_count = 0;
  int last_beat_count = 0;
  logic previous_stall = 1'b0;
  logic [63:0] previous_data = '0;
  logic previous_last = 1'b0;

  // Report a failed check
  task automatic fail(input string message);
    errors++;
    if (errors <= 30) $display("ERROR at %t: %s", $realtime, message);
  endtask

`ifdef WHITE_BOX_CHECKS
  int gate_count = 0;
  longint gate_edges [0:TILES*PES-1];

  // Give each bound clock gate watch its own counter
  function automatic int add_gate();
    gate_count++;
    if (gate_count > TILES * PES) return -1;
    gate_edges[gate_count - 1] = 0;
    return gate_count - 1;
  endfunction
`endif

  task automatic finish_run();
`ifdef WHITE_BOX_CHECKS
    longint fewest;
    longint most;
    fewest = gate_edges[0];
    most = gate_edges[0];
    for (int index = 1; index < TILES * PES; index++) begin
      if (gate_edges[index] < fewest) fewest = gate_edges[index];
      if (gate_edges[index] > most) most = gate_edges[index];
    end
    if (gate_count != TILES * PES) fail($sformatf("%0d PE clock gates watched, expected %0d", gate_count, TILES * PES));
    $display("gates: %0d PE clock gates, %0d to %0d gated edges each", gate_count, fewest, most);
`endif
    if (errors == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %0d errors in test %s", errors, test_name);
      $error("BENCH FAIL");
    end
    $finish;
  endtask

  function automatic int unsigned next_random(input int unsigned limit);
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state % limit;
  endfunction

  // Clocks
  initial begin
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    forever begin
      #(period_ns / 2.0);
      core_clk = ~core_clk;
    end
  end

  initial begin
    #0.3;
    forever begin
      #1.25;
      fab_clk = ~fab_clk;
    end
  end

  always @(posedge core_clk) core_cycle <= core_cycle + 1;

  // Fabric edges and irq changes
  // Both are sampled on falling edges, where irq is settled after the rising edge
  // that fab_edge counts.
  longint fab_edge = 0;
  int irq_changes = 0;
  logic irq_previous = 1'b0;

  always @(posedge fab_clk) fab_edge <= fab_edge + 1;

  always @(negedge fab_clk) begin
    if (irq !== irq_previous) irq_changes++;
    irq_previous = irq;
  end

  // Result sink with optional back-pressure
  always @(posedge core_clk) begin
    if (stability_check && previous_stall) begin
      if (!m_axis_tvalid) fail("m_axis_tvalid fell before the beat was accepted");
      else if (m_axis_tdata !== previous_data || m_axis_tlast !== previous_last)
        fail("m_axis_tdata or m_axis_tlast changed while the beat was held");
    end
    previous_stall <= m_axis_tvalid && !m_axis_tready && core_rst_n;
    previous_data <= m_axis_tdata;
    previous_last <= m_axis_tlast;
    if (m_axis_tvalid === 1'b1 && m_axis_tready) begin
      if (beat_count < MAX_BEATS) begin
        beat_data[beat_count] = m_axis_tdata;
        beat_last[beat_count] = m_axis_tlast;
      end
      beat_count = beat_count + 1;
      if (m_axis_tlast) last_beat_count = last_beat_count + 1;
    end
  end

  // Every input changes on the falling edge of its clock. Verilator lets the flops
  // of a rising edge see a nonblocking assignment that a process made after waking
  // on that same edge, so inputs driven there arrived a cycle early.
  always @(negedge core_clk) begin
    if (hold_ready) m_axis_tready = 1'b0;
    else if (backpressure_percent == 0) m_axis_tready = 1'b1;
    else m_axis_tready = next_random(100) >= backpressure_percent;
  end

  // AHB-Lite master, pipelined over a short list of transfers
  logic [11:0] seq_address [0:7];
  logic seq_write [0:7];
  logic [31:0] seq_wdata [0:7];
  logic [2:0] seq_size [0:7];
  logic [1:0] seq_trans [0:7];
  logic seq_select [0:7];
  logic [31:0] seq_rdata [0:7];
  logic seq_resp [0:7];
  int seq_error_cycles [0:7];
  int seq_wait_cycles [0:7];

  task automatic seq_set(input int slot, input logic [11:0] address, input logic write,
                         input logic [31:0] data);
    seq_address[slot] = address;
    seq_write[slot] = write;
    seq_wdata[slot] = data;
    seq_size[slot] = 3'b010;
    seq_trans[slot] = 2'b10;
    seq_select[slot] = 1'b1;
  endtask

  task automatic drive_address(input int slot);
    ahb_hsel = seq_select[slot];
    ahb_haddr = seq_address[slot];
    ahb_htrans = seq_trans[slot];
    ahb_hwrite = seq_write[slot];
    ahb_hsize = seq_size[slot];
  endtask

  task automatic drive_idle();
    ahb_hsel = 1'b0;
    ahb_haddr = '0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'b010;
  endtask

  // Run transfers 0 to count-1, driving on falling edges and sampling on rising ones
  task automatic ahb_run(input int count, input bit at_falling_edge = 1'b0);
    int address_slot;
    int data_slot;
    int waited;
    address_slot = 0;
    data_slot = -1;
    waited = 0;
    for (int slot = 0; slot < count; slot++) begin
      if (seq_write[slot] && seq_address[slot] == REG_CTRL) pe_clocks_stopped = 1'b0;
      seq_error_cycles[slot] = 0;
      seq_wait_cycles[slot] = 0;
      seq_resp[slot] = 1'b0;
      seq_rdata[slot] = '0;
    end
    if (!at_falling_edge) @(negedge fab_clk);
    drive_address(0);
    forever begin
      @(posedge fab_clk);
      if (ahb_hreadyout) begin
        if (data_slot >= 0) begin
          seq_rdata[data_slot] = ahb_hrdata;
          seq_resp[data_slot] = ahb_hresp;
        end
        if (address_slot >= count) break;
        data_slot = address_slot;
        address_slot++;
        @(negedge fab_clk);
        if (address_slot < count) drive_address(address_slot);
        else drive_idle();
        ahb_hwdata = seq_wdata[data_slot];
      end else begin
        if (data_slot >= 0 && ahb_hresp) seq_error_cycles[data_slot]++;
        else if (data_slot >= 0) seq_wait_cycles[data_slot]++;
        waited++;
        if (waited > 50) begin
          fail("ahb_hreadyout stayed low");
          @(negedge fab_clk);
          drive_idle();
          break;
        end
      end
    end
  endtask

  task automatic reg_access(input logic [11:0] address, input logic write, input logic [31:0] data,
                            input logic [2:0] size, output logic [31:0] rdata, output logic resp);
    seq_set(0, address, write, data);
    seq_size[0] = size;
    ahb_run(1);
    rdata = seq_rdata[0];
    resp = seq_resp[0];
    if (resp && seq_error_cycles[0] != 1)
      fail($sformatf("ERROR response at %03h took %0d low cycles, not one", address, seq_error_cycles[0]));

    // Only a CTRL write may take a wait state, and only during a core reset
    if (seq_wait_cycles[0] > ((write && address == REG_CTRL) ? 1 : 0))
      fail($sformatf("%s of %03h took %0d wait states", write ? "write" : "read", address, seq_wait_cycles[0]));
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] rdata;
    logic resp;
    reg_access(address, 1'b1, data, 3'b010, rdata, resp);
    if (resp) fail($sformatf("write of %03h got an ERROR response", address));
  endtask

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    logic resp;
    reg_access(address, 1'b0, '0, 3'b010, data, resp);
    if (resp) fail($sformatf("read of %03h got an ERROR response", address));
  endtask

  task automatic expect_reg(input logic [11:0] address, input logic [31:0] expected, input string what);
    logic [31:0] value;
    reg_read(address, value);
    if (value !== expected) fail($sformatf("%s: register %03h read %08h, expected %08h", what, address, value, expected));
  endtask

  // Vector access
  task automatic load_case(input string name);
    for (int index = 0; index <= LAYER_WORDS * MAX_LAYERS; index++) layer_words[index] = '0;
    $readmemh($sformatf("tests/cases/top/%s_load.hex", name), load_words);
    $readmemh($sformatf("tests/cases/top/%s_layers.hex", name), layer_words);
    layer_count = int'(layer_words[0]);
    if (layer_count < 1 || layer_count > MAX_LAYERS) begin
      fail($sformatf("case %s has no layers", name));
      layer_count = 0;
    end
    $display("case %s: %0d layers", name, layer_count);
  endtask

  function automatic logic [31:0] field(input int layer, input int offset);
    return layer_words[1 + layer * LAYER_WORDS + offset];
  endfunction

  function automatic logic [63:0] expected_beat(input int layer, input int beat);
    return {field(layer, FIELD_BEATS + 2 * beat + 1), field(layer, FIELD_BEATS + 2 * beat)};
  endfunction

  // Send packets on s_axis with random gaps
  task automatic send_packet(input int start, input int length, input int dest);
    for (int beat = 0; beat < length; beat++) begin
      @(negedge core_clk);
      while (next_random(100) < gap_percent) begin
        s_axis_tvalid = 1'b0;
        @(negedge core_clk);
      end
      s_axis_tvalid = 1'b1;
      s_axis_tdata = load_words[start + beat];
      s_axis_tdest = 3'(dest);
      s_axis_tlast = beat == length - 1;
      do @(posedge core_clk); while (s_axis_tready !== 1'b1);
    end
    @(negedge core_clk);
    s_axis_tvalid = 1'b0;
    s_axis_tlast = 1'b0;
  endtask

  task automatic load_layer(input int layer);
    int packets;
    packets = 0;
    @(posedge core_clk);
    for (int slot = 0; slot < 8; slot++) begin
      logic [31:0] packet;
      packet = field(layer, FIELD_PACKETS + slot);
      if (packet[28:16] != 0) begin
        send_packet(int'(packet[15:0]), int'(packet[28:16]), int'(packet[31:29]));
        packets++;
      end
    end
    if (packets > 0) $display("  layer %0d: loaded %0d packets", layer, packets);
  endtask

  // Layer settings and start
  task automatic write_settings(input int layer);
    @(posedge fab_clk);
    reg_write(REG_TAPS, field(layer, FIELD_TAPS));
    for (int index = 0; index < PES; index++) begin
      reg_write(REG_WSTART + 12'(4 * index), field(layer, FIELD_WSTART + index));
      reg_write(REG_SCALE + 12'(4 * index), field(layer, FIELD_SCALE + index));
    end
    for (int index = 0; index < TILES; index++)
      reg_write(REG_ASTART + 12'(4 * index), field(layer, FIELD_ASTART + index));
    reg_write(REG_CTRL, field(layer, FIELD_CTRL) | (irq_enable ? CTRL_IRQ_EN : 32'h0));
  endtask

  task automatic start_layer(input int layer);
    beat_count = 0;
    reg_write(REG_CTRL, field(layer, FIELD_CTRL) | CTRL_START | (irq_enable ? CTRL_IRQ_EN : 32'h0));
  endtask

  task automatic wait_status(input logic [31:0] mask, input int limit, output logic [31:0] status);
    int polls;
    polls = 0;
    @(posedge fab_clk);
    forever begin
      reg_read(REG_STATUS, status);
      if ((status & mask) != 0) break;
      polls++;
      if (polls > limit) begin
        fail($sformatf("STATUS stayed %08h, waiting for %08h", status, mask));
        break;
      end
    end
  endtask

  task automatic wait_core_reset_clear();
    logic [31:0] status;
    int polls;
    polls = 0;
    @(posedge fab_clk);
    forever begin
      reg_read(REG_STATUS, status);
      if (!status[8]) break;
      polls++;
      if (polls > 200) begin
        fail("CORE_RESET did not fall");
        break;
      end
    end
  endtask

  task automatic check_layer(input int layer, input logic [31:0] status);
    logic [31:0] expected;
    logic [31:0] value;
    int expected_beats;
    int cycles;
    int predicted;
    int distance;
    expected = field(layer, FIELD_STATUS);
    expected_beats = (field(layer, FIELD_CTRL) & CTRL_ACCUMULATE) != 0 ? 0 : BEATS;
    if (status !== expected)
      fail($sformatf("layer %0d: STATUS %08h, expected %08h", layer, status, expected));

    // Compare the result beats
    repeat (4) @(posedge core_clk);
    if (beat_count != expected_beats)
      fail($sformatf("layer %0d: %0d result beats, expected %0d", layer, beat_count, expected_beats));
    for (int beat = 0; beat < expected_beats && beat < beat_count; beat++) begin
      if (beat_data[beat] !== expected_beat(layer, beat))
        fail($sformatf("layer %0d beat %0d: %016h, expected %016h", layer, beat, beat_data[beat],
                       expected_beat(layer, beat)));
      if (beat_last[beat] !== (beat == BEATS - 1))
        fail($sformatf("layer %0d beat %0d: m_axis_tlast %b", layer, beat, beat_last[beat]));
    end

    // Compare the counters
    @(posedge fab_clk);
    expect_reg(REG_MAC_COUNT, field(layer, FIELD_MACS), $sformatf("layer %0d MAC_COUNT", layer));
    expect_reg(REG_STEP_COUNT, field(layer, FIELD_STEPS), $sformatf("layer %0d STEP_COUNT", layer));
    reg_read(REG_LAYER_CYCLES, value);
    cycles = int'(value);
    measured_cycles[layer] = cycles;
    predicted = int'(field(layer, FIELD_PREDICTED));
    distance = cycles > predicted ? cycles - predicted : predicted - cycles;
    if (predicted != 0)
      $display("  layer %0d: LAYER_CYCLES %0d, model predicts %0d (allowed distance %0d)", layer, cycles,
               predicted, predicted * TOLERANCE_PERCENT / 100 + TOLERANCE_CYCLES);
    if ((field(layer, FIELD_FLAGS) & 32'h1) != 0) begin
      if (distance > predicted * TOLERANCE_PERCENT / 100 + TOLERANCE_CYCLES)
        fail($sformatf("layer %0d: LAYER_CYCLES %0d outside the prediction %0d", layer, cycles, predicted));
    end

    // Compare with the mirrored layer
    if ((field(layer, FIELD_FLAGS) & 32'h4) != 0) begin
      int mirror;
      mirror = int'(field(layer, FIELD_MIRROR));
      if (cycles != measured_cycles[mirror])
        fail($sformatf("layer %0d: LAYER_CYCLES %0d, but its mirror, layer %0d, took %0d", layer, cycles, mirror,
                       measured_cycles[mirror]));
      else
        $display("  layer %0d: LAYER_CYCLES %0d, the same as its mirror, layer %0d", layer, cycles, mirror);
    end
    $display("  layer %0d: checked STATUS %08h, %0d beats, MAC_COUNT %0d, STEP_COUNT %0d", layer, status,
             beat_count, field(layer, FIELD_MACS), field(layer, FIELD_STEPS));
  endtask

  // Load, configure, start and check one layer
  task automatic run_layer(input int layer, input bit with_load = 1'b1);
    logic [31:0] status;
    if (with_load) load_layer(layer);
    if ((field(layer, FIELD_FLAGS) & 32'h2) != 0) begin
      wait_status(ST_LOAD_ERROR, 200, status);
      $display("  layer %0d: LOAD_ERROR seen after the long packet", layer);
    end
    write_settings(layer);
    reg_write(REG_STATUS, ST_CLEAR_ALL);
    start_layer(layer);
    if (field(layer, FIELD_TAPS) == 0) begin
      repeat (100) @(posedge core_clk);
      @(posedge fab_clk);
      reg_read(REG_STATUS, status);
      if (beat_count != 0) fail("a refused start gave result beats");
      if (status !== field(layer, FIELD_STATUS))
        fail($sformatf("layer %0d: STATUS %08h after a refused start, expected %08h", layer, status,
                       field(layer, FIELD_STATUS)));
      $display("  layer %0d: TAPS 0 refused with STATUS %08h", layer, status);
      return;
    end
    wait_status(ST_DONE | ST_ABORTED, 100000, status);
    check_layer(layer, status);

    // Every PE is idle until the next CTRL write or reset
    if (status[1]) pe_clocks_stopped = 1'b1;
  endtask

  // Resets at their minimum lengths
  task automatic core_reset_pulse(input int cycles = CORE_RESET_CYCLES, input int reload_layer = -1);
    @(negedge core_clk);
    stability_check = 1'b0;
    pe_clocks_stopped = 1'b0;
    core_rst_n = 1'b0;
    for (int cycle = 0; cycle < cycles; cycle++) begin
      @(posedge core_clk);
      if (cycle >= 4 && s_axis_tready !== 1'b0) fail("s_axis_tready high during core reset");
      if (cycle >= 4 && m_axis_tvalid !== 1'b0) fail("m_axis_tvalid high during core reset");
    end
    @(negedge core_clk);
    core_rst_n = 1'b1;

    // Offer a beat in the first cycle after release
    fork
      if (reload_layer >= 0) begin
        int saved_gap;
        saved_gap = gap_percent;
        gap_percent = 0;
        for (int slot = 0; slot < 8; slot++) begin
          logic [31:0] packet;
          packet = field(reload_layer, FIELD_PACKETS + slot);
          if (packet[28:16] != 0) send_packet(int'(packet[15:0]), int'(packet[28:16]), int'(packet[31:29]));
        end
        gap_percent = saved_gap;
      end
      begin
        for (int cycle = 0; cycle < 2; cycle++) begin
          @(posedge core_clk);
          if (s_axis_tready !== 1'b0) fail($sformatf("s_axis_tready high in cycle %0d after core reset", cycle + 1));
        end
      end
    join
    stability_check = 1'b1;
  endtask

  // Fabric reset, optionally probing the synchronizer window with three writes
  task automatic fab_reset_pulse(input bit probe = 1'b1);
    @(negedge fab_clk);
    pe_clocks_stopped = 1'b0;
    fab_rst_n = 1'b0;
    for (int cycle = 0; cycle < FAB_RESET_CYCLES; cycle++) begin
      @(posedge fab_clk);
      if (cycle >= 2 && irq !== 1'b0) fail("irq high during fabric reset");
    end
    @(negedge fab_clk);
    fab_rst_n = 1'b1;

    // Offer writes from the first rising edge that sees the pin high
    if (probe) begin
      seq_set(0, REG_TAPS, 1'b1, 32'h11);
      seq_set(1, REG_WSTART, 1'b1, 32'h22);
      seq_set(2, REG_WSTART + 12'h4, 1'b1, 32'h33);
      ahb_run(3, 1'b1);
      for (int slot = 0; slot < 3; slot++)
        if (seq_resp[slot]) fail($sformatf("write %0d after fabric reset got an ERROR response", slot));
      expect_reg(REG_TAPS, 32'h0, "write in the first cycle of the window");
      expect_reg(REG_WSTART, 32'h0, "write in the second cycle of the window");
      expect_reg(REG_WSTART + 12'h4, 32'h33, "write in the first cycle after the window");
    end
  endtask

  task automatic startup();
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES + 2) @(posedge core_clk);
    @(negedge core_clk);
    fab_rst_n = 1'b1;
    core_rst_n = 1'b1;
    repeat (40) @(posedge core_clk);
    wait_core_reset_clear();
    pe_clocks_stopped = 1'b1;
  endtask

  task automatic expect_registers_reset(input string what, input logic [31:0] wstart1 = 32'h0);
    expect_reg(REG_CTRL, 32'h0, {what, ": CTRL"});
    expect_reg(REG_STATUS, 32'h0, {what, ": STATUS"});
    expect_reg(REG_TAPS, 32'h0, {what, ": TAPS"});
    expect_reg(REG_LAYER_CYCLES, 32'h0, {what, ": LAYER_CYCLES"});
    expect_reg(REG_MAC_COUNT, 32'h0, {what, ": MAC_COUNT"});
    expect_reg(REG_STEP_COUNT, 32'h0, {what, ": STEP_COUNT"});
    for (int index = 0; index < 8; index++) begin
      expect_reg(REG_WSTART + 12'(4 * index), index == 1 ? wstart1 : 32'h0, {what, ": WSTART"});
      expect_reg(REG_ASTART + 12'(4 * index), 32'h0, {what, ": ASTART"});
      expect_reg(REG_SCALE + 12'(4 * index), 32'h0, {what, ": SCALE"});
    end
  endtask

  // Check that nothing follows for a while: no beat, no status bit
  task automatic expect_quiet(input int cycles, input logic [31:0] expected_status, input string what);
    int beats_before;
    beats_before = beat_count;
    repeat (cycles) @(posedge core_clk);
    @(posedge fab_clk);
    if (beat_count != beats_before) fail($sformatf("%s: %0d unexpected result beats", what, beat_count - beats_before));
    expect_reg(REG_STATUS, expected_status, {what, ": STATUS"});
    if (irq !== 1'b0 && !irq_enable) fail({what, ": irq high"});
  endtask

  // Tests
  task automatic test_layers(input string name);
    load_case(name);
    for (int layer = 0; layer < layer_count; layer++) run_layer(layer);
  endtask

  task automatic test_workload();
    real peak;
    int macs;
    int cycles;
    load_case("workload");
    run_layer(0);
    run_layer(1, 1'b0);
    macs = int'(field(1, FIELD_MACS)) - int'(field(0, FIELD_MACS));
    cycles = measured_cycles[1] - measured_cycles[0];
    peak = cycles > 0 ? real'(macs) / real'(cycles) : 0.0;
    $display("FIGURE peak_macs_per_cycle %0.2f", peak);
    $display("FIGURE pe_count %0d", TILES * PES);
    $display("FIGURE cycles %0d", measured_cycles[1]);
    if (peak < 47.0 || peak > 49.0) fail($sformatf("sustained rate %0.2f MACs per cycle, expected 48", peak));
  endtask

  task automatic test_floods();
    test_layers("floods");
    test_layers("mirror");
  endtask

  task automatic test_errors();
    logic [31:0] status;
    test_layers("errors");

    // Fabric reset keeps LOAD_ERROR, core reset clears it
    reg_write(REG_STATUS, ST_CLEAR_ALL);
    load_layer(layer_count - 1);
    wait_status(ST_LOAD_ERROR, 200, status);
    fab_reset_pulse(1'b0);
    repeat (40) @(posedge core_clk);
    @(posedge fab_clk);
    expect_reg(REG_STATUS, ST_LOAD_ERROR, "LOAD_ERROR after fabric reset");
    $display("  fabric reset kept LOAD_ERROR");
    core_reset_pulse();
    wait_core_reset_clear();
    expect_reg(REG_STATUS, 32'h0, "LOAD_ERROR after core reset");
    $display("  core reset cleared LOAD_ERROR");
    run_layer(layer_count - 1);
  endtask

  task automatic test_stress();
    backpressure_percent = 50;
    gap_percent = 40;
    test_layers($sformatf("stress%0d", seed));
  endtask

  task automatic test_resets();
    logic [31:0] status;
    logic [31:0] value;
    logic resp;
    int done_count;
    int aborted_count;
    load_case("resets");

    // Power-on: fabric side first, probing the synchronizer window
    core_rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (CORE_RESET_CYCLES) @(posedge core_clk);
    fab_reset_pulse();
    repeat (40) @(posedge core_clk);
    core_reset_pulse(CORE_RESET_CYCLES, 0);
    wait_core_reset_clear();
    $display("resets: power-on windows checked");
    run_layer(0, 1'b0);

    // Core reset in mid-layer: ABORTED, START refused, settings kept
    write_settings(1);
    reg_write(REG_STATUS, ST_CLEAR_ALL);
    start_layer(1);
    repeat (300) @(posedge core_clk);
    fork
      core_reset_pulse(200, 0);
      begin
        wait_status(ST_CORE_RESET, 100, status);
        reg_read(REG_STATUS, status);
        if ((status & (ST_ABORTED | ST_BUSY | ST_DONE | ST_CORE_RESET)) != (ST_ABORTED | ST_CORE_RESET))
          fail($sformatf("STATUS %08h during core reset in mid-layer", status));
        reg_access(REG_CTRL, 1'b1, CTRL_START | CTRL_IRQ_EN, 3'b010, value, resp);
        if (!resp) fail("START during CORE_RESET did not get an ERROR response");
        if (seq_wait_cycles[0] != 1)
          fail($sformatf("START during CORE_RESET took %0d wait states, not one", seq_wait_cycles[0]));
        expect_reg(REG_CTRL, field(1, FIELD_CTRL), "CTRL after a refused START");

        // Write CTRL without START, then restore it
        reg_access(REG_CTRL, 1'b1, field(1, FIELD_CTRL) | CTRL_IRQ_EN, 3'b010, value, resp);
        if (resp) fail("CTRL write without START during CORE_RESET got an ERROR response");
        if (seq_wait_cycles[0] != 1)
          fail($sformatf("CTRL write during CORE_RESET took %0d wait states, not one", seq_wait_cycles[0]));
        expect_reg(REG_CTRL, field(1, FIELD_CTRL) | CTRL_IRQ_EN, "CTRL written during core reset");
        reg_write(REG_CTRL, field(1, FIELD_CTRL));
        expect_reg(REG_TAPS, field(1, FIELD_TAPS), "TAPS during core reset");
        reg_read(REG_STATUS, status);
        if (!status[8]) fail("core reset ended before the CTRL writes were checked");
      end
    join
    wait_core_reset_clear();
    expect_quiet(200, ST_ABORTED, "after core reset in mid-layer");
    $display("resets: core reset in mid-layer gave ABORTED and no DONE");
    run_layer(0, 1'b0);

    // Fabric reset in mid-layer
    write_settings(1);
    start_layer(1);
    repeat (300) @(posedge core_clk);
    fork
      fab_reset_pulse();
      begin
        int low_run;
        int longest;
        low_run = 0;
        longest = 0;
        repeat (80) begin
          @(posedge core_clk);
          low_run = s_axis_tready ? 0 : low_run + 1;
          if (low_run > longest) longest = low_run;
        end
        if (longest < 16) fail($sformatf("s_axis_tready low for only %0d cycles after fabric reset", longest));
        if (s_axis_tready !== 1'b1) fail("s_axis_tready still low after the fabric reset clear");
      end
    join
    expect_registers_reset("after fabric reset in mid-layer", 32'h33);
    expect_quiet(200, 32'h0, "after fabric reset in mid-layer");
    $display("resets: fabric reset in mid-layer cleared every register and the datapath");
    run_layer(0, 1'b0);

    // Fabric reset while a beat is held on m_axis
    write_settings(0);
    hold_ready = 1'b1;
    start_layer(0);
    while (m_axis_tvalid !== 1'b1) @(posedge core_clk);
    fab_reset_pulse(1'b0);
    repeat (40) begin
      @(posedge core_clk);
      if (m_axis_tvalid !== 1'b1) fail("held beat withdrawn by the fabric reset");
      if (s_axis_tready !== 1'b0) fail("s_axis_tready high while the held beat waits");
    end
    hold_ready = 1'b0;
    repeat (4) @(posedge core_clk);
    if (beat_count != 1 || beat_data[0] !== expected_beat(0, 0))
      fail($sformatf("held beat: %0d beats, first %016h", beat_count, beat_data[0]));
    expect_quiet(200, 32'h0, "after the held beat");
    if (s_axis_tready !== 1'b1) fail("s_axis_tready low after the held beat was taken");
    $display("resets: beat held through fabric reset, then the datapath cleared");
    run_layer(0, 1'b0);

    // Accumulate pass, then either a final pass or a fabric reset
    run_layer(2, 1'b0);
    run_layer(3, 1'b0);
    run_layer(2, 1'b0);
    fab_reset_pulse(1'b0);
    repeat (40) @(posedge core_clk);
    run_layer(0, 1'b0);
    $display("resets: after a fabric reset the next layer starts from zero sums");

    // Core reset in each cycle of the start crossing
    for (int offset = 0; offset < 16; offset++) begin
      write_settings(0);
      reg_write(REG_STATUS, ST_CLEAR_ALL);
      start_layer(0);
      repeat (offset) @(posedge core_clk);
      core_reset_pulse();
      wait_core_reset_clear();
      expect_quiet(150, ST_ABORTED, $sformatf("core reset %0d cycles into the start crossing", offset));
    end
    run_layer(0, 1'b0);
    $display("resets: core reset in 16 cycles of the start crossing gave ABORTED");

    // Fabric reset in each cycle of the start crossing
    for (int offset = 0; offset < 16; offset++) begin
      write_settings(0);
      reg_write(REG_STATUS, ST_CLEAR_ALL);
      start_layer(0);
      repeat (offset) @(posedge core_clk);
      fab_reset_pulse(1'b0);
      expect_quiet(150, 32'h0, $sformatf("fabric reset %0d cycles into the start crossing", offset));
    end
    run_layer(0, 1'b0);
    $display("resets: fabric reset in 16 cycles of the start crossing left both sides idle");

    // Core reset in each cycle of the done crossing
    done_count = 0;
    aborted_count = 0;
    write_settings(0);
    for (int offset = 0; offset < 16; offset++) begin
      int ends_before;
      reg_write(REG_STATUS, ST_CLEAR_ALL);
      ends_before = last_beat_count;
      start_layer(0);
      wait (last_beat_count != ends_before);
      repeat (offset) @(posedge core_clk);
      core_reset_pulse();
      wait_core_reset_clear();
      reg_read(REG_STATUS, status);
      if (status == ST_DONE) begin
        done_count++;
        expect_reg(REG_MAC_COUNT, field(0, FIELD_MACS), $sformatf("MAC_COUNT after DONE, core reset %0d cycles into the done crossing", offset));
        expect_reg(REG_STEP_COUNT, field(0, FIELD_STEPS), $sformatf("STEP_COUNT after DONE, core reset %0d cycles into the done crossing", offset));
      end else if (status == ST_ABORTED) begin
        aborted_count++;
      end else begin
        fail($sformatf("STATUS %08h after core reset %0d cycles into the done crossing", status, offset));
      end
      expect_quiet(100, status, "after core reset in the done crossing");
    end
    $display("resets: core reset in the done crossing gave %0d DONE and %0d ABORTED", done_count, aborted_count);
    run_layer(0, 1'b0);

    // Fabric reset in each cycle of the done crossing
    for (int offset = 0; offset < 16; offset++) begin
      int ends_before;
      write_settings(0);
      ends_before = last_beat_count;
      start_layer(0);
      wait (last_beat_count != ends_before);
      repeat (offset) @(posedge core_clk);
      fab_reset_pulse(1'b0);
      expect_quiet(100, 32'h0, $sformatf("fabric reset %0d cycles into the done crossing", offset));
    end
    run_layer(0, 1'b0);
    $display("resets: fabric reset in 16 cycles of the done crossing left no DONE");

    // Both resets together
    for (int offset = 0; offset < 4; offset++) begin
      write_settings(offset == 0 ? 1 : 0);
      start_layer(offset == 0 ? 1 : 0);
      repeat (offset == 0 ? 300 : 4 * offset) @(posedge core_clk);
      fork
        core_reset_pulse();
        fab_reset_pulse(1'b0);
      join
      wait_core_reset_clear();
      expect_quiet(100, 32'h0, "after both resets");
      run_layer(0, 1'b0);
    end
    $display("resets: both resets together, in mid-layer and in the start crossing");

    // Core reset while the tiles drain
    // The first beat is held, so the layer cannot end, and the reset comes 0 to 7
    // cycles after it, while the later tiles read their sums.
    for (int offset = 0; offset < 8; offset++) begin
      write_settings(0);
      reg_write(REG_STATUS, ST_CLEAR_ALL);
      hold_ready = 1'b1;
      start_layer(0);
      while (m_axis_tvalid !== 1'b1) @(posedge core_clk);
      repeat (offset) @(posedge core_clk);
      core_reset_pulse();
      hold_ready = 1'b0;
      wait_core_reset_clear();
      expect_quiet(100, ST_ABORTED, $sformatf("core reset %0d cycles into the drain", offset));
    end
    run_layer(0, 1'b0);
    $display("resets: core reset in 8 cycles of the drain gave ABORTED, then the layer ran clean");
  endtask

  task automatic test_registers();
    logic [31:0] status;
    logic [31:0] value;
    logic resp;
    load_case("registers");

    // Reset values
    expect_registers_reset("reset value");
    if (irq !== 1'b0) fail("irq high after reset");
    $display("registers: every register reads zero after reset");

    // Read back, masked to the documented fields
    @(posedge fab_clk);
    reg_write(REG_CTRL, 32'hFFFF_FFFE);
    expect_reg(REG_CTRL, 32'hE, "CTRL read back");
    reg_write(REG_CTRL, 32'h0);
    reg_write(REG_TAPS, 32'hFFFF_FF5A);
    expect_reg(REG_TAPS, 32'h5A, "TAPS read back");
    for (int index = 0; index < 8; index++) begin
      reg_write(REG_WSTART + 12'(4 * index), 32'hFFFF_FF00 | 32'(17 * index + 3));
      reg_write(REG_ASTART + 12'(4 * index), 32'h0F0F_0F00 | 32'(29 * index + 200));
      reg_write(REG_SCALE + 12'(4 * index), 32'hA5C3_0000 + 32'(index * 32'h0101_0101));
    end

    // Expect WSTART and SCALE of channels 6 and 7 to read zero
    for (int index = 0; index < 8; index++) begin
      expect_reg(REG_WSTART + 12'(4 * index), index < PES ? 32'((17 * index + 3) & 255) : 32'h0,
                 $sformatf("WSTART[%0d] read back", index));
      expect_reg(REG_ASTART + 12'(4 * index), 32'((29 * index + 200) & 255), $sformatf("ASTART[%0d] read back", index));
      expect_reg(REG_SCALE + 12'(4 * index), index < PES ? 32'hA5C3_0000 + 32'(index * 32'h0101_0101) : 32'h0,
                 $sformatf("SCALE[%0d] read back", index));
    end
    reg_write(REG_LAYER_CYCLES, 32'hFFFF_FFFF);
    reg_write(REG_MAC_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_STEP_COUNT, 32'hFFFF_FFFF);
    reg_write(REG_STATUS, 32'hFFFF_FFFF);
    expect_reg(REG_LAYER_CYCLES, 32'h0, "LAYER_CYCLES is read only");
    expect_reg(REG_MAC_COUNT, 32'h0, "MAC_COUNT is read only");
    expect_reg(REG_STEP_COUNT, 32'h0, "STEP_COUNT is read only");
    expect_reg(REG_STATUS, 32'h0, "STATUS after writing ones");
    $display("registers: read back and read-only registers checked");

    // Unmapped addresses
    for (int probe = 0; probe < 8; probe++) begin
      logic [11:0] address;
      address = probe == 0 ? 12'h018 : probe == 1 ? 12'h03C : probe == 2 ? 12'h0A0 : probe == 3 ? 12'h0FC :
                probe == 4 ? 12'h100 : probe == 5 ? 12'h400 : probe == 6 ? 12'h800 : 12'hFFC;
      reg_write(address, 32'hFFFF_FFFF);
      expect_reg(address, 32'h0, $sformatf("unmapped address %03h", address));
    end
    expect_reg(REG_TAPS, 32'h5A, "TAPS after writes to unmapped addresses");
    expect_reg(REG_CTRL, 32'h0, "CTRL after writes to unmapped addresses");

    // Sizes other than a word, and idle transfers
    for (int size = 0; size < 8; size++) begin
      if (size == 2) continue;
      reg_access(REG_TAPS, 1'b1, 32'h77, 3'(size), value, resp);
      if (!resp) fail($sformatf("write of size %0d got OKAY", size));
      reg_access(REG_TAPS, 1'b0, 32'h0, 3'(size), value, resp);
      if (!resp) fail($sformatf("read of size %0d got OKAY", size));
    end
    expect_reg(REG_TAPS, 32'h5A, "TAPS after writes of other sizes");
    seq_set(0, REG_TAPS, 1'b1, 32'h66);
    seq_trans[0] = 2'b00;
    seq_set(1, REG_TAPS, 1'b1, 32'h67);
    seq_trans[1] = 2'b01;
    seq_set(2, REG_TAPS, 1'b1, 32'h68);
    seq_select[2] = 1'b0;
    ahb_run(3);
    for (int slot = 0; slot < 3; slot++) if (seq_resp[slot]) fail("idle transfer got an ERROR response");
    expect_reg(REG_TAPS, 32'h5A, "TAPS after idle, busy and unselected transfers");
    $display("registers: unmapped addresses, other sizes and idle transfers checked");

    // TAPS of 0 is refused
    reg_write(REG_TAPS, 32'h0);
    reg_write(REG_CTRL, CTRL_START);
    expect_reg(REG_STATUS, ST_SETTINGS_ERROR, "STATUS after START with TAPS 0");
    reg_write(REG_STATUS, ST_SETTINGS_ERROR);
    expect_reg(REG_STATUS, 32'h0, "SETTINGS_ERROR cleared by W1C");

    // Load, then writes while BUSY are ignored
    load_layer(0);
    write_settings(1);
    reg_write(REG_STATUS, ST_CLEAR_ALL);
    beat_count = 0;
    seq_set(0, REG_CTRL, 1'b1, field(1, FIELD_CTRL) | CTRL_START);
    seq_set(1, REG_TAPS, 1'b1, 32'h3);
    ahb_run(2);
    if (seq_resp[0] || seq_resp[1]) fail("START followed by a settings write got an ERROR response");
    expect_reg(REG_STATUS, ST_BUSY | ST_WRITE_IGNORED, "settings write right after START");
    reg_write(REG_STATUS, ST_WRITE_IGNORED | ST_BUSY);
    expect_reg(REG_STATUS, ST_BUSY, "W1C of WRITE_IGNORED while BUSY");

    // Change IRQ_EN alone, then RELU and ACCUMULATE
    reg_access(REG_CTRL, 1'b1, field(1, FIELD_CTRL) | CTRL_IRQ_EN, 3'b010, value, resp);
    if (resp || seq_wait_cycles[0] != 0) fail("CTRL write while BUSY got an ERROR response or a wait state");
    expect_reg(REG_STATUS, ST_BUSY, "CTRL write of IRQ_EN alone while BUSY");
    expect_reg(REG_CTRL, field(1, FIELD_CTRL) | CTRL_IRQ_EN, "IRQ_EN written while BUSY");
    reg_write(REG_CTRL, field(1, FIELD_CTRL));
    expect_reg(REG_STATUS, ST_BUSY, "CTRL write clearing IRQ_EN while BUSY");
    reg_write(REG_CTRL, field(1, FIELD_CTRL) ^ CTRL_RELU);
    expect_reg(REG_STATUS, ST_BUSY | ST_WRITE_IGNORED, "CTRL write changing RELU while BUSY");
    expect_reg(REG_CTRL, field(1, FIELD_CTRL), "RELU kept while BUSY");
    reg_write(REG_STATUS, ST_WRITE_IGNORED);
    reg_write(REG_CTRL, (field(1, FIELD_CTRL) ^ CTRL_ACCUMULATE) | CTRL_IRQ_EN);
    expect_reg(REG_STATUS, ST_BUSY | ST_WRITE_IGNORED, "CTRL write changing ACCUMULATE while BUSY");
    expect_reg(REG_CTRL, field(1, FIELD_CTRL) | CTRL_IRQ_EN, "ACCUMULATE kept and IRQ_EN taken while BUSY");
    reg_write(REG_CTRL, field(1, FIELD_CTRL));
    reg_write(REG_STATUS, ST_WRITE_IGNORED);
    expect_reg(REG_STATUS, ST_BUSY, "WRITE_IGNORED cleared while BUSY");
    $display("registers: CTRL while BUSY takes IRQ_EN alone, a change of RELU or ACCUMULATE is ignored");

    reg_write(REG_TAPS, 32'h1);
    reg_write(REG_WSTART + 12'h14, 32'h7);
    reg_write(REG_ASTART + 12'h8, 32'h7);
    reg_write(REG_SCALE + 12'h4, 32'h0);
    reg_write(REG_CTRL, CTRL_START | CTRL_ACCUMULATE | CTRL_IRQ_EN);
    reg_read(REG_STATUS, status);
    if (status !== (ST_BUSY | ST_WRITE_IGNORED)) fail($sformatf("STATUS %08h after writes while BUSY", status));
    expect_reg(REG_CTRL, field(1, FIELD_CTRL) | CTRL_IRQ_EN, "CTRL write while BUSY changes IRQ_EN alone");
    expect_reg(REG_TAPS, field(1, FIELD_TAPS), "TAPS kept while BUSY");
    expect_reg(REG_WSTART + 12'h14, field(1, FIELD_WSTART + 5), "WSTART[5] kept while BUSY");
    expect_reg(REG_ASTART + 12'h8, field(1, FIELD_ASTART + 2), "ASTART[2] kept while BUSY");
    expect_reg(REG_SCALE + 12'h4, field(1, FIELD_SCALE + 1), "SCALE[1] kept while BUSY");
    $display("registers: writes while BUSY ignored, WRITE_IGNORED set, IRQ_EN taken");

    // The running layer is unaffected, and irq follows DONE
    wait_status(ST_DONE | ST_ABORTED, 100000, status);
    @(posedge fab_clk);
    @(posedge fab_clk);
    if (irq !== 1'b1) fail("irq low with IRQ_EN and DONE");
    if (!status[7]) fail("WRITE_IGNORED lost before DONE");
    check_layer(1, status & ~ST_WRITE_IGNORED);
    reg_write(REG_STATUS, ST_DONE);
    @(posedge fab_clk);
    @(posedge fab_clk);
    if (irq !== 1'b1) fail("irq low after DONE was cleared with WRITE_IGNORED left");
    expect_reg(REG_STATUS, ST_WRITE_IGNORED, "W1C of DONE keeps WRITE_IGNORED");

    // DONE without IRQ_EN, then IRQ_EN alone raises irq
    irq_enable = 1'b0;
    run_layer(0, 1'b0);
    @(posedge fab_clk);
    if (irq !== 1'b0) fail("irq high without IRQ_EN");
    reg_write(REG_CTRL, CTRL_IRQ_EN);
    @(posedge fab_clk);
    @(posedge fab_clk);
    if (irq !== 1'b1) fail("irq low after IRQ_EN was set with DONE");
    reg_write(REG_STATUS, ST_DONE);
    @(posedge fab_clk);
    @(posedge fab_clk);
    if (irq !== 1'b0) fail("irq high after W1C of DONE");
    reg_write(REG_CTRL, 32'h0);
    $display("registers: irq follows IRQ_EN and DONE");

    // Accumulate pass and final pass
    run_layer(2, 1'b0);
    run_layer(3, 1'b0);
  endtask

  // Interrupt checks
  // irq must equal IRQ_EN (as irq_enable holds it) and any of DONE, ABORTED,
  // SETTINGS_ERROR and WRITE_IGNORED after every edge. STATUS is read back to back,
  // so the read whose address phase ends at edge n shows the register after edge n,
  // and irq is sampled at the falling edge that follows.
  task automatic check_irq(input longint at_edge, input logic sampled, input logic [31:0] status,
                           input string what);
    logic expected;
    expected = irq_enable && (status & ST_IRQ_SOURCES) != 0;
    if (sampled !== expected)
      fail($sformatf("%s: irq %b after fab_clk edge %0d, expected %b with STATUS %08h and IRQ_EN %0d", what,
                     sampled, at_edge, expected, status, irq_enable));
  endtask

  // Read STATUS once a cycle, with its address phase already driven
  task automatic read_status_stream(input logic [31:0] wanted, input int limit, input string what,
                                    output logic [31:0] first_status, output logic [31:0] status,
                                    output longint hit_edge, output int reads);
    longint read_edge;
    logic sampled;
    hit_edge = -1;
    first_status = 32'h0;
    status = 32'h0;
    for (reads = 0; reads < limit; reads++) begin
      @(negedge fab_clk);
      read_edge = fab_edge;
      sampled = irq;
      @(posedge fab_clk);
      if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0) begin
        fail($sformatf("%s: STATUS read after fab_clk edge %0d got a wait state or an ERROR response", what,
                       read_edge));
        break;
      end
      status = ahb_hrdata;
      if (reads == 0) first_status = status;
      check_irq(read_edge, sampled, status, what);
      if ((status & wanted) != 0) begin
        hit_edge = read_edge;
        break;
      end
    end

    // Finish the read still in its data phase
    @(negedge fab_clk);
    drive_idle();
    @(posedge fab_clk);
  endtask

  // Watch STATUS until a bit of wanted is set, which must happen after the first read
  task automatic watch_status(input logic [31:0] wanted, input int limit, input string what,
                              output logic [31:0] status, output longint hit_edge);
    logic [31:0] first_status;
    int reads;
    @(negedge fab_clk);
    seq_set(0, REG_STATUS, 1'b0, 32'h0);
    drive_address(0);
    @(posedge fab_clk);
    read_status_stream(wanted, limit, what, first_status, status, hit_edge, reads);
    if (hit_edge < 0) fail($sformatf("%s: STATUS stayed %08h, waiting for %08h", what, status, wanted));
    else if (reads == 0) fail($sformatf("%s: STATUS %08h already set when the watch began", what, status));
  endtask

  // Read STATUS, write a register, then read STATUS from the edge that ends the write
  // The write takes effect at edge_written, and status is STATUS after that edge. irq is
  // checked after it, the two edges before and the three after, so a change of irq at
  // any other edge fails.
  task automatic write_watched(input logic [11:0] address, input logic [31:0] data, input string what,
                               output logic [31:0] status, output longint edge_written);
    logic [31:0] status_before;
    logic [31:0] status_after;
    longint read_edge;
    longint hit_edge;
    logic sampled;
    int reads;

    // Read STATUS
    @(negedge fab_clk);
    seq_set(0, REG_STATUS, 1'b0, 32'h0);
    drive_address(0);
    @(posedge fab_clk);
    @(negedge fab_clk);
    read_edge = fab_edge;
    sampled = irq;

    // Address phase of the write
    seq_set(1, address, 1'b1, data);
    drive_address(1);
    if (address == REG_CTRL) pe_clocks_stopped = 1'b0;
    @(posedge fab_clk);
    status_before = ahb_hrdata;
    check_irq(read_edge, sampled, status_before, {what, ", before the write"});
    @(negedge fab_clk);
    read_edge = fab_edge;
    sampled = irq;

    // Data phase of the write, with the next STATUS read in its address phase
    ahb_hwdata = data;
    drive_address(0);
    @(posedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail($sformatf("%s: write of %03h got a wait state or an ERROR response", what, address));
    check_irq(read_edge, sampled, status_before, {what, ", in the write's address phase"});
    if (address == REG_CTRL) irq_enable = (data & CTRL_IRQ_EN) != 0;
    edge_written = read_edge + 1;
    read_status_stream(32'h0, 4, what, status, status_after, hit_edge, reads);
    if (status_after !== status)
      fail($sformatf("%s: STATUS %08h after the write, then %08h", what, status, status_after));
  endtask

  // START refused during a core reset, with nothing changed
  task automatic refused_start(input logic [31:0] data, input logic [31:0] ctrl, input logic [31:0] status,
                               input string what);
    logic [31:0] value;
    logic resp;
    int changes;

    // Count from a rising edge, after the last falling edge's sample is taken
    @(posedge fab_clk);
    changes = irq_changes;
    reg_access(REG_CTRL, 1'b1, data, 3'b010, value, resp);
    if (!resp) fail({what, ": START during CORE_RESET did not get an ERROR response"});
    if (seq_wait_cycles[0] != 1)
      fail($sformatf("%s: START during CORE_RESET took %0d wait states, not one", what, seq_wait_cycles[0]));
    @(negedge fab_clk);
    if (irq_changes != changes) fail({what, ": irq changed on a refused START"});
    expect_reg(REG_CTRL, ctrl, {what, ": CTRL"});
    expect_reg(REG_STATUS, status, {what, ": STATUS"});
    if (irq_changes != changes) fail({what, ": irq changed after a refused START"});
  endtask

  // Start layer 1 and abort it with a core reset in mid-layer
  task automatic abort_layer(input string what, output logic [31:0] status, output longint hit_edge);
    write_settings(1);
    reg_write(REG_STATUS, ST_CLEAR_ALL);
    start_layer(1);
    repeat (300) @(posedge core_clk);
    fork
      core_reset_pulse();
      watch_status(ST_ABORTED, 200, what, status, hit_edge);
    join
    wait_core_reset_clear();
    expect_reg(REG_STATUS, ST_ABORTED, {what, ": STATUS after the core reset"});
  endtask

  task automatic test_interrupt();
    logic [31:0] status;
    longint edge_set;
    longint edge_written;
    load_case("registers");
    load_layer(0);
    if (irq !== 1'b0) fail("irq high after reset");
    expect_reg(REG_TAPS, 32'h0, "TAPS after reset");

    // SETTINGS_ERROR with IRQ_EN 0
    irq_enable = 1'b0;
    write_watched(REG_CTRL, CTRL_START, "START with TAPS 0 and IRQ_EN 0", status, edge_written);
    if (status !== ST_SETTINGS_ERROR) fail($sformatf("STATUS %08h after START with TAPS 0", status));
    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN set with SETTINGS_ERROR", status, edge_written);
    write_watched(REG_CTRL, 32'h0, "IRQ_EN cleared with SETTINGS_ERROR", status, edge_written);
    write_watched(REG_STATUS, ST_SETTINGS_ERROR, "W1C of SETTINGS_ERROR with IRQ_EN 0", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of SETTINGS_ERROR", status));
    $display("interrupt: SETTINGS_ERROR with IRQ_EN 0 left irq low, IRQ_EN raised and lowered it");

    // SETTINGS_ERROR with IRQ_EN 1, set by the same write
    write_watched(REG_CTRL, CTRL_START | CTRL_IRQ_EN, "START with TAPS 0 and IRQ_EN 1", status, edge_written);
    if (status !== ST_SETTINGS_ERROR) fail($sformatf("STATUS %08h after START with TAPS 0 and IRQ_EN", status));
    if (irq !== 1'b1) fail("irq low after START with TAPS 0 and IRQ_EN");
    expect_reg(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN taken from a refused START");
    $display("interrupt: SETTINGS_ERROR and irq set at fab_clk edge %0d by START with TAPS 0", edge_written);
    write_watched(REG_STATUS, ST_SETTINGS_ERROR, "W1C of SETTINGS_ERROR with IRQ_EN 1", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of SETTINGS_ERROR", status));
    $display("interrupt: W1C of SETTINGS_ERROR lowered irq at fab_clk edge %0d", edge_written);

    // DONE with IRQ_EN 0
    irq_enable = 1'b0;
    write_settings(0);
    start_layer(0);
    watch_status(ST_DONE | ST_ABORTED, 2000, "layer 0 with IRQ_EN 0", status, edge_set);
    check_layer(0, status);
    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN set with DONE", status, edge_written);
    write_watched(REG_CTRL, 32'h0, "IRQ_EN cleared with DONE", status, edge_written);
    write_watched(REG_STATUS, ST_DONE, "W1C of DONE with IRQ_EN 0", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of DONE", status));
    $display("interrupt: DONE at fab_clk edge %0d with IRQ_EN 0 left irq low, IRQ_EN raised and lowered it",
             edge_set);

    // DONE with IRQ_EN 1
    irq_enable = 1'b1;
    write_settings(0);
    start_layer(0);
    watch_status(ST_DONE | ST_ABORTED, 2000, "layer 0 with IRQ_EN 1", status, edge_set);
    check_layer(0, status);
    $display("interrupt: DONE and irq set at fab_clk edge %0d", edge_set);
    write_watched(REG_STATUS, ST_DONE, "W1C of DONE with IRQ_EN 1", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of DONE", status));
    $display("interrupt: W1C of DONE lowered irq at fab_clk edge %0d", edge_written);

    // DONE and SETTINGS_ERROR together, DONE cleared first
    start_layer(0);
    watch_status(ST_DONE | ST_ABORTED, 2000, "layer 0 before a second source", status, edge_set);
    check_layer(0, status);
    reg_write(REG_TAPS, 32'h0);
    write_watched(REG_CTRL, CTRL_START | CTRL_IRQ_EN, "START with TAPS 0 after DONE", status, edge_written);
    if (status !== (ST_DONE | ST_SETTINGS_ERROR))
      fail($sformatf("STATUS %08h with DONE and SETTINGS_ERROR", status));
    write_watched(REG_STATUS, ST_DONE, "W1C of DONE with SETTINGS_ERROR set", status, edge_written);
    if (status !== ST_SETTINGS_ERROR) fail($sformatf("STATUS %08h after W1C of DONE", status));
    if (irq !== 1'b1) fail("irq low with SETTINGS_ERROR left after W1C of DONE");
    write_watched(REG_STATUS, ST_SETTINGS_ERROR, "W1C of SETTINGS_ERROR after DONE", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of both sources", status));
    $display("interrupt: DONE and SETTINGS_ERROR, irq held after W1C of DONE, lowered at edge %0d",
             edge_written);

    // ABORTED with IRQ_EN 0
    irq_enable = 1'b0;
    abort_layer("core reset in layer 1 with IRQ_EN 0", status, edge_set);
    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN set with ABORTED", status, edge_written);
    write_watched(REG_CTRL, 32'h0, "IRQ_EN cleared with ABORTED", status, edge_written);
    write_watched(REG_STATUS, ST_ABORTED, "W1C of ABORTED with IRQ_EN 0", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of ABORTED", status));
    $display("interrupt: ABORTED at fab_clk edge %0d with IRQ_EN 0 left irq low, IRQ_EN raised and lowered it",
             edge_set);

    // ABORTED with IRQ_EN 1
    irq_enable = 1'b1;
    abort_layer("core reset in layer 1 with IRQ_EN 1", status, edge_set);
    $display("interrupt: ABORTED and irq set at fab_clk edge %0d", edge_set);
    write_watched(REG_STATUS, ST_ABORTED, "W1C of ABORTED with IRQ_EN 1", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of ABORTED", status));
    $display("interrupt: W1C of ABORTED lowered irq at fab_clk edge %0d", edge_written);

    // ABORTED and SETTINGS_ERROR together, SETTINGS_ERROR cleared first
    abort_layer("core reset in layer 1 before a second source", status, edge_set);
    reg_write(REG_TAPS, 32'h0);
    write_watched(REG_CTRL, CTRL_START | CTRL_IRQ_EN, "START with TAPS 0 after ABORTED", status, edge_written);
    if (status !== (ST_ABORTED | ST_SETTINGS_ERROR))
      fail($sformatf("STATUS %08h with ABORTED and SETTINGS_ERROR", status));
    write_watched(REG_STATUS, ST_SETTINGS_ERROR, "W1C of SETTINGS_ERROR with ABORTED set", status, edge_written);
    if (status !== ST_ABORTED) fail($sformatf("STATUS %08h after W1C of SETTINGS_ERROR", status));
    if (irq !== 1'b1) fail("irq low with ABORTED left after W1C of SETTINGS_ERROR");
    write_watched(REG_STATUS, ST_ABORTED, "W1C of ABORTED after SETTINGS_ERROR", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of both sources", status));
    $display("interrupt: ABORTED and SETTINGS_ERROR, irq held after W1C of SETTINGS_ERROR, lowered at edge %0d",
             edge_written);

    // START refused during a core reset, TAPS 0 and ABORTED set
    // The reset is long enough for every access below to see CORE_RESET.
    irq_enable = 1'b0;
    write_settings(1);
    reg_write(REG_STATUS, ST_CLEAR_ALL);
    start_layer(1);
    repeat (300) @(posedge core_clk);
    fork
      core_reset_pulse(300);
      begin
        wait_status(ST_CORE_RESET, 100, status);
        reg_write(REG_TAPS, 32'h0);
        expect_reg(REG_STATUS, ST_ABORTED | ST_CORE_RESET, "STATUS during core reset in mid-layer");
        refused_start(CTRL_START | CTRL_IRQ_EN, field(1, FIELD_CTRL), ST_ABORTED | ST_CORE_RESET,
                      "START with IRQ_EN, IRQ_EN 0 and ABORTED set");
        if (irq !== 1'b0) fail("irq high after a refused START with IRQ_EN 0");

        // IRQ_EN set without START, which is carried out
        reg_write(REG_CTRL, CTRL_IRQ_EN);
        irq_enable = 1'b1;
        @(negedge fab_clk);
        if (irq !== 1'b1) fail("irq low with IRQ_EN and ABORTED during core reset");
        refused_start(CTRL_START, CTRL_IRQ_EN, ST_ABORTED | ST_CORE_RESET,
                      "START without IRQ_EN, IRQ_EN 1 and ABORTED set");
        if (irq !== 1'b1) fail("irq low after a refused START with ABORTED set");

        // No source left, so a SETTINGS_ERROR would show on irq
        reg_write(REG_STATUS, ST_ABORTED);
        @(negedge fab_clk);
        if (irq !== 1'b0) fail("irq high after W1C of ABORTED during core reset");
        refused_start(CTRL_START | CTRL_IRQ_EN, CTRL_IRQ_EN, ST_CORE_RESET, "START with IRQ_EN 1 and no source");
        if (irq !== 1'b0) fail("irq high after a refused START with no source");
        reg_read(REG_STATUS, status);
        if (!status[8]) fail("core reset ended before the refused STARTs were checked");
      end
    join
    wait_core_reset_clear();
    expect_reg(REG_STATUS, 32'h0, "STATUS after the core reset with refused STARTs");
    expect_reg(REG_TAPS, 32'h0, "TAPS after the core reset with refused STARTs");
    if (irq !== 1'b0) fail("irq high after the core reset with refused STARTs");
    $display("interrupt: START refused during a core reset left STATUS, CTRL and irq unchanged");

    // A clean layer to end with
    irq_enable = 1'b0;
    run_layer(0, 1'b0);
  endtask

  // Start layer 0 and write START again as it ends
  // The second START goes in delay cycles after the first beat. outcome is -1 if it met
  // BUSY before DONE, 0 if it met the edge that set DONE and 1 if it came after that
  // edge and started a layer. status is STATUS after the edge of the write.
  task automatic start_against_done(input int delay, output int outcome, output logic [31:0] status,
                                    output longint edge_written);
    logic [31:0] data;
    logic [31:0] status_before;
    logic [31:0] status_between;
    logic [31:0] status_after;
    longint read_edge;
    longint hit_edge;
    logic sampled;
    int reads;
    data = field(0, FIELD_CTRL) | CTRL_START | CTRL_IRQ_EN;

    // Wait for the first beat
    start_layer(0);
    wait (beat_count != 0);
    repeat (delay) @(negedge fab_clk);

    // Read STATUS
    @(negedge fab_clk);
    seq_set(0, REG_STATUS, 1'b0, 32'h0);
    drive_address(0);
    @(posedge fab_clk);
    @(negedge fab_clk);
    read_edge = fab_edge;
    sampled = irq;

    // Address phase of the START
    seq_set(1, REG_CTRL, 1'b1, data);
    drive_address(1);
    pe_clocks_stopped = 1'b0;
    @(posedge fab_clk);
    status_before = ahb_hrdata;
    check_irq(read_edge, sampled, status_before, "START against DONE, before the write");
    @(negedge fab_clk);
    read_edge = fab_edge;
    sampled = irq;

    // Data phase of the START, then STATUS from its edge on
    ahb_hwdata = data;
    drive_address(0);
    @(posedge fab_clk);
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      fail("START against DONE got a wait state or an ERROR response");
    edge_written = read_edge + 1;
    read_status_stream(32'h0, 4, "START against DONE", status, status_after, hit_edge, reads);

    // Classify the START
    // A START that was taken found BUSY low at its edge, so DONE was set at the edge of
    // its address phase if the read before it still saw BUSY.
    status_between = status_before;
    if (status === (ST_BUSY | ST_WRITE_IGNORED)) begin
      outcome = -1;
    end else if (status === (field(0, FIELD_STATUS) | ST_WRITE_IGNORED)) begin
      outcome = 0;
      if (status_after !== status) fail($sformatf("START against DONE: STATUS %08h, then %08h", status, status_after));
    end else begin
      outcome = 1;
      if (status !== ST_BUSY) fail($sformatf("START against DONE: STATUS %08h after the write", status));
      if (status_before[0]) status_between = field(0, FIELD_STATUS);
    end
    check_irq(edge_written - 1, sampled, status_between, "START against DONE, in the write's address phase");
  endtask

  task automatic test_ignored();
    logic [31:0] status;
    logic [31:0] ctrl;
    longint edge_set;
    longint edge_written;
    int outcome;
    int delay;
    int attempt;
    int changes;
    string result;
    load_case("registers");
    load_layer(0);
    ctrl = field(1, FIELD_CTRL);
    if ((ctrl & CTRL_RELU) == 0) fail("layer 1 of the registers case runs without RELU");

    // Hold the first beat of layer 1, so that BUSY stays 1
    irq_enable = 1'b0;
    write_settings(1);
    reg_write(REG_STATUS, ST_CLEAR_ALL);
    hold_ready = 1'b1;
    start_layer(1);

    // START while BUSY with IRQ_EN 0
    write_watched(REG_CTRL, ctrl | CTRL_START, "START while BUSY with IRQ_EN 0", status, edge_written);
    if (status !== (ST_BUSY | ST_WRITE_IGNORED)) fail($sformatf("STATUS %08h after START while BUSY", status));
    write_watched(REG_CTRL, ctrl | CTRL_IRQ_EN, "IRQ_EN set with WRITE_IGNORED", status, edge_written);
    if (irq !== 1'b1) fail("irq low after IRQ_EN was set with WRITE_IGNORED");
    edge_set = edge_written;
    write_watched(REG_CTRL, ctrl, "IRQ_EN cleared with WRITE_IGNORED", status, edge_written);
    write_watched(REG_STATUS, ST_WRITE_IGNORED, "W1C of WRITE_IGNORED with IRQ_EN 0", status, edge_written);
    if (status !== ST_BUSY) fail($sformatf("STATUS %08h after W1C of WRITE_IGNORED", status));
    $display("ignored: WRITE_IGNORED with IRQ_EN 0 left irq low, IRQ_EN raised it at fab_clk edge %0d and lowered it",
             edge_set);

    // START while BUSY with IRQ_EN 1, taken by the same write
    write_watched(REG_CTRL, ctrl | CTRL_START | CTRL_IRQ_EN, "START with IRQ_EN while BUSY", status, edge_written);
    if (status !== (ST_BUSY | ST_WRITE_IGNORED))
      fail($sformatf("STATUS %08h after START with IRQ_EN while BUSY", status));
    if (irq !== 1'b1) fail("irq low after START with IRQ_EN while BUSY");
    expect_reg(REG_CTRL, ctrl | CTRL_IRQ_EN, "IRQ_EN taken from a START while BUSY");
    $display("ignored: START while BUSY set WRITE_IGNORED and irq at fab_clk edge %0d", edge_written);
    write_watched(REG_STATUS, ST_WRITE_IGNORED, "W1C of WRITE_IGNORED with IRQ_EN 1", status, edge_written);
    if (status !== ST_BUSY) fail($sformatf("STATUS %08h after W1C of WRITE_IGNORED", status));
    $display("ignored: W1C of WRITE_IGNORED lowered irq at fab_clk edge %0d", edge_written);

    // Settings while BUSY
    for (int index = 0; index < 4; index++) begin
      logic [11:0] address;
      logic [31:0] kept;
      string name;
      case (index)
        0: begin address = REG_TAPS; kept = field(1, FIELD_TAPS); name = "TAPS"; end
        1: begin address = REG_WSTART + 12'h8; kept = field(1, FIELD_WSTART + 2); name = "WSTART[2]"; end
        2: begin address = REG_ASTART + 12'h14; kept = field(1, FIELD_ASTART + 5); name = "ASTART[5]"; end
        default: begin address = REG_SCALE + 12'h10; kept = field(1, FIELD_SCALE + 4); name = "SCALE[4]"; end
      endcase
      write_watched(address, kept ^ 32'h5A, {name, " written while BUSY"}, status, edge_written);
      if (status !== (ST_BUSY | ST_WRITE_IGNORED))
        fail($sformatf("STATUS %08h after %s was written while BUSY", status, name));
      if (irq !== 1'b1) fail({"irq low after ", name, " was written while BUSY"});
      edge_set = edge_written;
      expect_reg(address, kept, {name, " kept while BUSY"});
      write_watched(REG_STATUS, ST_WRITE_IGNORED, {"W1C of WRITE_IGNORED after ", name}, status, edge_written);
      if (status !== ST_BUSY) fail($sformatf("STATUS %08h after W1C of WRITE_IGNORED", status));
      $display("ignored: %s written while BUSY raised irq at fab_clk edge %0d, W1C lowered it at edge %0d", name,
               edge_set, edge_written);
    end

    // IRQ_EN alone with RELU 0, in a layer started with RELU 1
    write_watched(REG_CTRL, ctrl, "IRQ_EN cleared while BUSY", status, edge_written);
    if (status !== ST_BUSY) fail($sformatf("STATUS %08h after IRQ_EN was cleared while BUSY", status));
    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN alone while BUSY with RELU", status, edge_written);
    if (status !== (ST_BUSY | ST_WRITE_IGNORED))
      fail($sformatf("STATUS %08h after IRQ_EN alone while BUSY with RELU", status));
    if (irq !== 1'b1) fail("irq low after IRQ_EN alone while BUSY with RELU");
    expect_reg(REG_CTRL, ctrl | CTRL_IRQ_EN, "RELU kept and IRQ_EN taken while BUSY");
    $display("ignored: IRQ_EN alone with RELU 0 set WRITE_IGNORED and irq at fab_clk edge %0d with BUSY 1",
             edge_written);

    // Let layer 1 end, then clear DONE and WRITE_IGNORED in turn
    hold_ready = 1'b0;
    watch_status(ST_DONE | ST_ABORTED, 2000, "layer 1 after the ignored writes", status, edge_set);
    if (status !== (ST_DONE | ST_WRITE_IGNORED)) fail($sformatf("STATUS %08h at the end of layer 1", status));
    check_layer(1, status & ~ST_WRITE_IGNORED);
    write_watched(REG_STATUS, ST_DONE, "W1C of DONE with WRITE_IGNORED left", status, edge_written);
    if (status !== ST_WRITE_IGNORED) fail($sformatf("STATUS %08h after W1C of DONE", status));
    if (irq !== 1'b1) fail("irq low with WRITE_IGNORED left after W1C of DONE");
    write_watched(REG_STATUS, ST_WRITE_IGNORED, "W1C of WRITE_IGNORED after DONE", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of both sources", status));
    $display("ignored: layer 1 ended at fab_clk edge %0d, irq held after W1C of DONE, lowered at edge %0d", edge_set,
             edge_written);

    // START against the edge that sets DONE
    // The distance from the first beat to DONE depends on the phase of the two clocks, so
    // the START is moved a cycle later after one that met BUSY and a cycle earlier after
    // one that started a layer.
    irq_enable = 1'b1;
    write_settings(0);
    delay = 0;
    outcome = -1;
    for (attempt = 1; attempt <= 16 && outcome != 0; attempt++) begin
      reg_write(REG_STATUS, ST_CLEAR_ALL);
      start_against_done(delay, outcome, status, edge_written);
      if (outcome < 0) result = "met BUSY";
      else if (outcome > 0) result = "started a layer";
      else result = "met the edge that set DONE";
      $display("ignored: START at fab_clk edge %0d, delay %0d from the first beat, %s", edge_written, delay, result);
      if (outcome != 0) begin
        wait_status(ST_DONE | ST_ABORTED, 2000, status);
        if (outcome < 0) delay++;
        else if (delay > 0) delay--;
      end
    end
    if (outcome != 0) begin
      fail("no START met the edge that sets DONE");
    end else begin
      check_layer(0, status & ~ST_WRITE_IGNORED);
      expect_reg(REG_CTRL, field(0, FIELD_CTRL) | CTRL_IRQ_EN, "CTRL after the START that met DONE");
      write_watched(REG_STATUS, ST_DONE, "W1C of DONE after the START that met it", status, edge_set);
      if (status !== ST_WRITE_IGNORED) fail($sformatf("STATUS %08h after W1C of DONE", status));
      if (irq !== 1'b1) fail("irq low with WRITE_IGNORED left after W1C of DONE");
      expect_quiet(100, ST_WRITE_IGNORED, "after the START that met DONE");
      write_watched(REG_STATUS, ST_WRITE_IGNORED, "W1C of WRITE_IGNORED after the START that met DONE", status,
                    edge_written);
      if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of both sources", status));
      $display("ignored: no layer followed, irq held after W1C of DONE at edge %0d, lowered at edge %0d", edge_set,
               edge_written);

      // Write START again
      start_layer(0);
      watch_status(ST_DONE | ST_ABORTED, 2000, "layer 0 started again", status, edge_set);
      check_layer(0, status);
      write_watched(REG_STATUS, ST_DONE, "W1C of DONE of the layer started again", status, edge_written);
      if (status !== 32'h0) fail($sformatf("STATUS %08h after W1C of DONE", status));
      $display("ignored: START written again ran layer 0, DONE and irq at fab_clk edge %0d", edge_set);
    end

    // Fabric reset with WRITE_IGNORED and irq set
    write_settings(1);
    reg_write(REG_STATUS, ST_CLEAR_ALL);
    start_layer(1);
    write_watched(REG_TAPS, 32'h0, "TAPS written before a fabric reset", status, edge_written);
    if (status !== (ST_BUSY | ST_WRITE_IGNORED) || irq !== 1'b1)
      fail($sformatf("STATUS %08h and irq %b before the fabric reset", status, irq));

    // Fabric reset, irq sampled after every edge
    // The pin reaches the registers through a two-flop synchronizer, so irq must fall
    // at the third rising edge with the pin low and not before. fab_reset_pulse reads
    // irq at the rising edges, before that edge has cleared it, so it is not used here.
    @(negedge fab_clk);
    changes = irq_changes;
    pe_clocks_stopped = 1'b0;
    fab_rst_n = 1'b0;
    for (int cycle = 0; cycle < FAB_RESET_CYCLES; cycle++) begin
      @(negedge fab_clk);
      if (irq !== (cycle < 2))
        fail($sformatf("irq %b after fab_clk edge %0d, edge %0d of the fabric reset", irq, fab_edge, cycle + 1));
      if (cycle == 2) edge_set = fab_edge;
    end
    fab_rst_n = 1'b1;
    irq_enable = 1'b0;
    expect_quiet(200, 32'h0, "after a fabric reset with WRITE_IGNORED");
    expect_registers_reset("after a fabric reset with WRITE_IGNORED");
    write_watched(REG_CTRL, CTRL_IRQ_EN, "IRQ_EN set after the fabric reset", status, edge_written);
    if (status !== 32'h0) fail($sformatf("STATUS %08h after the fabric reset", status));
    if (irq_changes - changes != 1)
      fail($sformatf("irq changed %0d times over the fabric reset, expected one fall", irq_changes - changes));
    $display("ignored: fabric reset lowered irq at fab_clk edge %0d, IRQ_EN set after it left irq low", edge_set);

    // A clean layer to end with
    irq_enable = 1'b0;
    run_layer(0, 1'b0);
  endtask

  // Interrupt checks, then the WRITE_IGNORED checks
  // A fabric reset between the two clears CTRL and STATUS, so test_ignored starts with
  // IRQ_EN 0, no source set and irq low, as it does after startup.
  task automatic test_interrupt_sources();
    test_interrupt();

    // Return the fabric side to its state after startup
    fab_reset_pulse(1'b0);
    irq_enable = 1'b0;
    repeat (40) @(posedge core_clk);
    expect_registers_reset("before the WRITE_IGNORED checks");
    if (irq !== 1'b0) fail("irq high before the WRITE_IGNORED checks");
    pe_clocks_stopped = 1'b1;
    $display("interrupt: fabric reset at fab_clk edge %0d, WRITE_IGNORED checks follow", fab_edge);

    test_ignored();
  endtask

  // Watchdog
  initial begin
    #2ms;
    $display("BENCH FAIL watchdog expired in test %s", test_name);
    $error("BENCH FAIL watchdog");
    $finish;
  end

  // Main sequence
  initial begin
    $timeformat(-9, 2, " ns", 12);
    for (int index = 0; index < MAX_LAYERS; index++) measured_cycles[index] = 0;
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 0.9375;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h9E37_79B9 ^ (32'(seed) * 32'h0101_0101);
    if (random_state == 0) random_state = 1;
    $display("test %s, seed %0d, core_clk period %0.4f ns", test_name, seed, period_ns);
    if (test_name != "resets") startup();
    case (test_name)
      "workload": test_workload();
      "sparse": test_layers("sparse");
      "drift": test_layers("drift");
      "floods": test_floods();
      "passes": test_layers("passes");
      "errors": test_errors();
      "fp8": test_layers("fp8");
      "stress": test_stress();
      "resets": test_resets();
      "registers": test_registers();
      "interrupt": test_interrupt_sources();
      "ignored": test_ignored();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    repeat (10) @(posedge core_clk);
    finish_run();
  end

endmodule

// The watches below reach inside the design, which the sign-off build of this
// bench must not do, so only the simulator's file list defines WHITE_BOX_CHECKS.
`ifdef WHITE_BOX_CHECKS
// PE clock gate watch
// Between layers every PE is idle, so no gated clock may run then. The bench
// holds pe_clocks_stopped high from DONE, or the end of startup, until its
// next CTRL write or reset.
module sca_gate_watch (
  input logic gated_clk
);
  int index;

  initial index = sca_top_tb.add_gate();

  always @(posedge gated_clk) begin
    if (index >= 0) sca_top_tb.gate_edges[index]++;
    if (sca_top_tb.pe_clocks_stopped) sca_top_tb.fail($sformatf("%m: PE clock ran between layers"));
  end
endmodule

// Tile result watch
// The result register may change only in reset and while the drain packs a
// beat, from r_done rising to r_valid. Sampled on falling edges.
module sca_result_watch (
  input logic        clk,
  input logic        rst_n,
  input logic        r_done,
  input logic        r_valid,
  input logic [47:0] r_data
);
  logic [47:0] previous;
  logic [2:0] reset_seen = 3'b111;
  bit sent = 1'b0;

  always @(negedge clk) begin
    reset_seen = {reset_seen[1:0], !rst_n};
    if (r_data !== previous && reset_seen == 3'b000 && !(r_done && !sent))
      sca_top_tb.fail($sformatf("%m: r_data changed from %012h to %012h outside a drain", previous, r_data));
    if (!r_done) sent = 1'b0;
    else if (r_valid) sent = 1'b1;
    previous = r_data;
  end
endmodule

bind sca_clkgate sca_gate_watch u_gate_watch (.gated_clk(gated_clk));
bind sca_tile sca_result_watch u_result_watch (
  .clk(core_clk), .rst_n(core_rst_n), .r_done(r_done), .r_valid(r_valid), .r_data(r_data)
);
`endif
