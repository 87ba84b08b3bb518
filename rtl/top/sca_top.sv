// Iguana-SCA top level
module sca_top
  import sca_pkg::*;
(
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         fab_clk,
  input  logic         fab_rst_n,
  input  logic         s_axis_tvalid,
  output logic         s_axis_tready,
  input  logic [127:0] s_axis_tdata,
  input  logic         s_axis_tlast,
  input  logic [2:0]   s_axis_tdest,
  output logic         m_axis_tvalid,
  input  logic         m_axis_tready,
  output logic [63:0]  m_axis_tdata,
  output logic         m_axis_tlast,
  input  logic         ahb_hsel,
  input  logic [11:0]  ahb_haddr,
  input  logic [1:0]   ahb_htrans,
  input  logic         ahb_hwrite,
  input  logic [2:0]   ahb_hsize,
  input  logic [31:0]  ahb_hwdata,
  input  logic         ahb_hready,
  output logic         ahb_hreadyout,
  output logic [31:0]  ahb_hrdata,
  output logic         ahb_hresp,
  output logic         irq,
  input  logic         scan_en,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [TOP_SCAN_CHAINS-1:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [TOP_SCAN_CHAINS-1:0] scan_out
);

  localparam int P = PES_PER_TILE;
  localparam int LINK_W = 2 + 2 * ELEM_W;
  localparam int RESULT_W = 3 + 8 * P;
  localparam int COUNT_W = $clog2(TILES * P + 1);

  // reset synchronizers, each pin into both domains
  logic core_rst_core_n;
  logic fab_rst_core_n;
  logic fab_rst_fab_n;
  logic core_rst_fab_n;
  logic core_rst;
  logic fab_rst_in_core;
  logic fab_rst;
  logic core_reset_in_fab;

  sca_sync u_core_rst_core (
    .clk (core_clk),
    .d   (core_rst_n),
    .q   (core_rst_core_n)
  );

  sca_sync u_fab_rst_core (
    .clk (core_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_core_n)
  );

  sca_sync u_fab_rst_fab (
    .clk (fab_clk),
    .d   (fab_rst_n),
    .q   (fab_rst_fab_n)
  );

  sca_sync u_core_rst_fab (
    .clk (fab_clk),
    .d   (core_rst_n),
    .q   (core_rst_fab_n)
  );

  assign core_rst = !core_rst_core_n;
  assign fab_rst_in_core = !fab_rst_core_n;
  assign fab_rst = !fab_rst_fab_n;
  assign core_reset_in_fab = !core_rst_fab_n;

  // registers on fab_clk
  logic             settings_accumulate;
  logic             settings_relu;
  logic [7:0]       settings_taps;
  logic [P-1:0][7:0]     settings_wstart;
  logic [TILES-1:0][7:0] settings_astart;
  logic [P-1:0][31:0]    settings_scale;
  logic             start_request;
  logic             start_acknowledge;
  logic             done_request;
  logic             done_acknowledge;
  logic [31:0]      core_layer_cycles;
  logic [31:0]      core_mac_count;
  logic [31:0]      core_step_count;
  logic             core_format_error;
  logic             core_overflow;
  logic             core_load_error;

  sca_ahb_regs u_regs (
    .clk               (fab_clk),
    .rst               (fab_rst),
    .core_reset        (core_reset_in_fab),
    .ahb_hsel          (ahb_hsel),
    .ahb_haddr         (ahb_haddr),
    .ahb_htrans        (ahb_htrans),
    .ahb_hwrite        (ahb_hwrite),
    .ahb_hsize         (ahb_hsize),
    .ahb_hwdata        (ahb_hwdata),
    .ahb_hready        (ahb_hready),
    .ahb_hreadyout     (ahb_hreadyout),
    .ahb_hrdata        (ahb_hrdata),
    .ahb_hresp         (ahb_hresp),
    .irq               (irq),
    .accumulate        (settings_accumulate),
    .relu              (settings_relu),
    .taps              (settings_taps),
    .wstart            (settings_wstart),
    .astart            (settings_astart),
    .scale             (settings_scale),
    .start_request     (start_request),
    .start_acknowledge (start_acknowledge),
    .done_request      (done_request),
    .done_acknowledge  (done_acknowledge),
    .core_layer_cycles (core_layer_cycles),
    .core_mac_count    (core_mac_count),
    .core_step_count   (core_step_count),
    .core_format_error (core_format_error),
    .core_overflow     (core_overflow),
    .core_load_error   (core_load_error)
  );

  // core side control
  logic       copy;
  logic       cfg_start;
  logic       cfg_accumulate;
  logic       feed_start;
  logic       datapath_rst;
  logic       load_open;
  logic       collector_stop;
  logic       tiles_done;
  logic [COUNT_W-1:0] step_sum;
  logic [COUNT_W-1:0] match_sum;
  logic       overflow_beat;
  logic       feeder_error;
  logic       last_accepted;

  sca_core_ctrl #(
    .COUNT_W (COUNT_W)
  ) u_ctrl (
    .clk                 (core_clk),
    .core_rst            (core_rst),
    .fab_rst             (fab_rst_in_core),
    .start_request       (start_request),
    .start_acknowledge   (start_acknowledge),
    .settings_accumulate (settings_accumulate),
    .copy                (copy),
    .cfg_start           (cfg_start),
    .cfg_accumulate      (cfg_accumulate),
    .feed_start          (feed_start),
    .datapath_rst        (datapath_rst),
    .load_open           (load_open),
    .collector_stop      (collector_stop),
    .tiles_done          (tiles_done),
    .step_sum            (step_sum),
    .match_sum           (match_sum),
    .overflow_beat       (overflow_beat),
    .feeder_error        (feeder_error),
    .last_accepted       (last_accepted),
    .m_axis_tvalid       (m_axis_tvalid),
    .m_axis_tready       (m_axis_tready),
    .done_request        (done_request),
    .done_acknowledge    (done_acknowledge),
    .layer_cycles        (core_layer_cycles),
    .mac_count           (core_mac_count),
    .step_count          (core_step_count),
    .format_error        (core_format_error),
    .overflow            (core_overflow)
  );

  // fiber loader
  logic         load_valid;
  logic [2:0]   load_dest;
  logic [7:0]   load_address;
  logic [127:0] load_data;

  assign s_axis_tready = load_open;

  sca_loader u_loader (
    .clk           (core_clk),
    .rst           (core_rst),
    .layer_start   (copy),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (load_open),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tdest  (s_axis_tdest),
    .write_valid   (load_valid),
    .write_dest    (load_dest),
    .write_address (load_address),
    .write_data    (load_data),
    .load_error    (core_load_error)
  );

  // spine signals, indexed by level
  logic                    level_rst [LEVELS];
  logic                    level_cfg_start [LEVELS];
  logic                    level_accumulate [LEVELS];
  logic                    level_relu [LEVELS];
  logic [32*P-1:0]         level_scale [LEVELS];
  logic                    level_feed_start [LEVELS];
  logic [TAP_W-1:0]        level_taps [LEVELS];
  logic [7:0]              level_wstart [LEVELS][P];
  logic [7:0]              level_astart [LEVELS][TILES];
  logic                    level_write_valid [LEVELS];
  logic [2:0]              level_write_dest [LEVELS];
  logic [7:0]              level_write_address [LEVELS];
  logic [127:0]            level_write_data [LEVELS];
  logic [LINK_W-1:0]       weight_link [LEVELS][P];
  logic [1:0]              weight_credit [LEVELS][P][TILES];
  logic [RESULT_W-1:0]     result [LEVELS][TILES];
  logic [COUNT_W-1:0]      level_step_sum [LEVELS];
  logic [COUNT_W-1:0]      level_match_sum [LEVELS];
  logic                    level_error [LEVELS];

  // per tile and per stream signals
  logic [LINK_W-1:0]       weight_feed [P];
  logic [2*TILES-1:0]      weight_feed_credit [P];
  logic                    weight_error [P];
  logic [LINK_W-1:0]       activation_feed [TILES];
  logic [LINK_W-1:0]       activation_link [TILES];
  logic [1:0]              activation_credit [TILES];
  logic                    activation_error [TILES];
  logic [2*P-1:0]          tile_w_credit [TILES];
  logic [1:0]              tile_a_credit [TILES];
  logic [RESULT_W-1:0]     tile_result [TILES];
  logic [P-1:0]            tile_step [TILES];
  logic [P-1:0]            tile_match [TILES];

  for (genvar p = 0; p < LEVELS; p++) begin : g_level

    // settings and resets, one register per level on the way north
    if (p == 0) begin : g_capture
      always_ff @(posedge core_clk) begin
        level_rst[0] <= datapath_rst;
        level_cfg_start[0] <= cfg_start;
        level_feed_start[0] <= feed_start;
      end

      // Keep every level-0 register under its own name rather than an alias of
      // another module's output, so that each one can be paired with the layout.
      always_ff @(posedge core_clk) begin
        level_accumulate[0] <= cfg_accumulate;
      end

      // drain settings, copied at the start and passed north one register per level
      always_ff @(posedge core_clk) begin
        if (copy) begin
          level_relu[0] <= settings_relu;
          level_scale[0] <= settings_scale;
        end
      end

      // Settings are held on the fabric side while BUSY, so the copy is their only capture.
      always_ff @(posedge core_clk) begin
        if (copy) begin
          level_taps[0] <= settings_taps;
          for (int k = 0; k < P; k++) begin
            level_wstart[0][k] <= settings_wstart[k];
          end
          for (int t = 0; t < TILES; t++) begin
            level_astart[0][t] <= settings_astart[t];
          end
        end
      end

      always_ff @(posedge core_clk) begin
        if (core_rst) begin
          level_write_valid[0] <= 1'b0;
        end else begin
          level_write_valid[0] <= load_valid;
        end
      end

      always_ff @(posedge core_clk) begin
        if (load_valid) begin
          level_write_data[0] <= load_data;
          level_write_dest[0] <= load_dest;
          level_write_address[0] <= load_address;
        end
      end
    end else begin : g_pass
      logic settings_load;

      always_ff @(posedge core_clk) begin
        level_rst[p] <= level_rst[p-1];
        level_cfg_start[p] <= level_cfg_start[p-1];
        level_accumulate[p] <= level_accumulate[p-1];
        level_feed_start[p] <= level_feed_start[p-1];
      end

      // The copy at level 0 is followed by cfg_start, which passes north one
      // level behind the settings, so each level loads them in the cycle that
      // they first reach it and holds them until the next start.
      if (p == 1) begin : g_first
        assign settings_load = cfg_start;
      end else begin : g_later
        assign settings_load = level_cfg_start[p-2];
      end

      always_ff @(posedge core_clk) begin
        if (settings_load) begin
          level_relu[p] <= level_relu[p-1];
          level_scale[p] <= level_scale[p-1];
          level_taps[p] <= level_taps[p-1];
        end
      end

      // load words, taken with their valid beat
      always_ff @(posedge core_clk) begin
        if (level_write_valid[p-1]) begin
          level_write_dest[p] <= level_write_dest[p-1];
          level_write_address[p] <= level_write_address[p-1];
          level_write_data[p] <= level_write_data[p-1];
        end
      end

      always_ff @(posedge core_clk) begin
        if (level_rst[p-1]) begin
          level_write_valid[p] <= 1'b0;
        end else begin
          level_write_valid[p] <= level_write_valid[p-1];
        end
      end

      // start words only as far north as their feeders
      for (genvar k = 0; k < P; k++) begin : g_wstart
        if (k % LEVELS >= p) begin : g_keep
          always_ff @(posedge core_clk) begin
            if (settings_load) begin
              level_wstart[p][k] <= level_wstart[p-1][k];
            end
          end
        end else begin : g_none
          assign level_wstart[p][k] = '0;
        end
      end

      for (genvar t = 0; t < TILES; t++) begin : g_astart
        if (t / 2 >= p) begin : g_keep
          always_ff @(posedge core_clk) begin
            if (settings_load) begin
              level_astart[p][t] <= level_astart[p-1][t];
            end
          end
        end else begin : g_none
          assign level_astart[p][t] = '0;
        end
      end
    end

    // buffers of this level
    logic [1:0]   weight_request;
    // verilator lint_off UNUSEDSIGNAL
    logic [1:0]   weight_grant;
    // verilator lint_on UNUSEDSIGNAL
    logic [7:0]   weight_address [2];
    logic         weight_ce;
    logic         weight_we;
    logic [7:0]   weight_addr;
    logic [127:0] weight_wdata;
    logic [127:0] weight_rdata;
    logic [1:0]   activation_request;
    logic [1:0]   activation_grant;
    logic [7:0]   activation_address [2];
    logic         activation_ce;
    logic         activation_we;
    logic [7:0]   activation_addr;
    logic [127:0] activation_wdata;
    logic [127:0] activation_rdata;

    sca_sram_port u_weight_port (
      .clk           (core_clk),
      .rst           (level_rst[p]),
      .write_valid   (level_write_valid[p] && level_write_dest[p] == 3'(p)),
      .write_address (level_write_address[p]),
      .write_data    (level_write_data[p]),
      .request       (weight_request),
      .address0      (weight_address[0]),
      .address1      (weight_address[1]),
      .grant         (weight_grant),
      .ce            (weight_ce),
      .we            (weight_we),
      .addr          (weight_addr),
      .wdata         (weight_wdata)
    );

    sca_sram u_weight_sram (
      .clk   (core_clk),
      .ce    (weight_ce),
      .we    (weight_we),
      .addr  (weight_addr),
      .wdata (weight_wdata),
      .rdata (weight_rdata)
    );

    sca_sram_port u_activation_port (
      .clk           (core_clk),
      .rst           (level_rst[p]),
      .write_valid   (level_write_valid[p] && level_write_dest[p] == 3'(LEVELS + p)),
      .write_address (level_write_address[p]),
      .write_data    (level_write_data[p]),
      .request       (activation_request),
      .address0      (activation_address[0]),
      .address1      (activation_address[1]),
      .grant         (activation_grant),
      .ce            (activation_ce),
      .we            (activation_we),
      .addr          (activation_addr),
      .wdata         (activation_wdata)
    );

    sca_sram u_activation_sram (
      .clk   (core_clk),
      .ce    (activation_ce),
      .we    (activation_we),
      .addr  (activation_addr),
      .wdata (activation_wdata),
      .rdata (activation_rdata)
    );

    // feeders of weight streams p and p+4, where they exist, and activation streams 2p and 2p+1
    for (genvar j = 0; j < 2; j++) begin : g_feeder
      localparam int K = p + LEVELS * j;
      localparam int T = 2 * p + j;

      if (K < P) begin : g_weight
        sca_feeder #(
          .CONSUMERS (TILES)
        ) u_weight (
          .clk          (core_clk),
          .rst          (level_rst[p]),
          .start        (level_feed_start[p]),
          .start_word   (level_wstart[p][K]),
          .taps         (level_taps[p]),
          .read_request (weight_request[j]),
          .read_address (weight_address[j]),
          .read_grant   (weight_grant[j]),
          .read_data    (weight_rdata),
          .link_valid   (weight_feed[K][1:0]),
          .link_data    (weight_feed[K][LINK_W-1:2]),
          .credit       (weight_feed_credit[K]),
          .format_error (weight_error[K])
        );
      end else begin : g_no_weight
        assign weight_request[j] = 1'b0;
        assign weight_address[j] = '0;
      end

      sca_feeder #(
        .CONSUMERS (1)
      ) u_activation (
        .clk          (core_clk),
        .rst          (level_rst[p]),
        .start        (level_feed_start[p]),
        .start_word   (level_astart[p][T]),
        .taps         (level_taps[p]),
        .read_request (activation_request[j]),
        .read_address (activation_address[j]),
        .read_grant   (activation_grant[j]),
        .read_data    (activation_rdata),
        .link_valid   (activation_feed[T][1:0]),
        .link_data    (activation_feed[T][LINK_W-1:2]),
        .credit       (activation_credit[T]),
        .format_error (activation_error[T])
      );

      // activation link and its credits, one slice each way
      sca_slice #(
        .WIDTH   (LINK_W),
        .CONTROL (2),
        .HOLD    (1'b1)
      ) u_activation_slice (
        .clk (core_clk),
        .rst (level_rst[p]),
        .d   (activation_feed[T]),
        .q   (activation_link[T])
      );

      sca_slice #(
        .WIDTH   (2),
        .CONTROL (2),
        .HOLD    (1'b0)
      ) u_activation_credit_slice (
        .clk (core_clk),
        .rst (level_rst[p]),
        .d   (tile_a_credit[T]),
        .q   (activation_credit[T])
      );
    end

    // weight links: every stream has one slice at every level
    for (genvar k = 0; k < P; k++) begin : g_weight
      localparam int Q = k % LEVELS;
      logic [LINK_W-1:0] link_in;

      if (p == Q) begin : g_source
        assign link_in = weight_feed[k];
      end else if (p > Q) begin : g_north
        assign link_in = weight_link[p-1][k];
      end else begin : g_south
        assign link_in = weight_link[p+1][k];
      end

      sca_slice #(
        .WIDTH   (LINK_W),
        .CONTROL (2),
        .HOLD    (1'b1)
      ) u_slice (
        .clk (core_clk),
        .rst (level_rst[p]),
        .d   (link_in),
        .q   (weight_link[p][k])
      );

      // credits of tile t pass the levels from the tile's own back to the feeder's
      for (genvar t = 0; t < TILES; t++) begin : g_credit
        localparam int TILE_LEVEL = t / 2;

        if ((p >= Q && p <= TILE_LEVEL) || (p <= Q && p >= TILE_LEVEL)) begin : g_slice
          logic [1:0] credit_in;

          if (p == TILE_LEVEL) begin : g_tile
            assign credit_in = tile_w_credit[t][2*k +: 2];
          end else if (TILE_LEVEL > Q) begin : g_from_north
            assign credit_in = weight_credit[p+1][k][t];
          end else begin : g_from_south
            assign credit_in = weight_credit[p-1][k][t];
          end

          sca_slice #(
            .WIDTH   (2),
            .CONTROL (2),
            .HOLD    (1'b0)
          ) u_slice (
            .clk (core_clk),
            .rst (level_rst[p]),
            .d   (credit_in),
            .q   (weight_credit[p][k][t])
          );
        end else begin : g_none
          assign weight_credit[p][k][t] = '0;
        end
      end

      if (p == Q) begin : g_feed_credit
        for (genvar t = 0; t < TILES; t++) begin : g_tile
          assign weight_feed_credit[k][2*t +: 2] = weight_credit[p][k][t];
        end
      end
    end

    // results, one register per level on the way south
    for (genvar t = 0; t < TILES; t++) begin : g_result
      if (t / 2 >= p) begin : g_slice
        logic [RESULT_W-1:0] result_in;

        if (t / 2 == p) begin : g_tile
          assign result_in = tile_result[t];
        end else begin : g_from_north
          assign result_in = result[p+1][t];
        end

        // Level 0 holds every tile's results for the collector until the next layer's arrive.
        sca_slice #(
          .WIDTH   (RESULT_W),
          .CONTROL (3),
          .HOLD    (1'b1)
        ) u_slice (
          .clk (core_clk),
          .rst (level_rst[p]),
          .d   (result_in),
          .q   (result[p][t])
        );
      end else begin : g_none
        assign result[p][t] = '0;
      end
    end

    // step and match counts of this level added to those from the north
    localparam int OWN_W = $clog2(2 * P + 1);
    localparam int SUM_W = $clog2(2 * P * (LEVELS - p) + 1);
    logic [SUM_W-1:0] step_total;
    logic [SUM_W-1:0] match_total;
    logic [SUM_W-1:0] step_in;
    logic [SUM_W-1:0] match_in;
    logic             error_in;

    always_comb begin
      logic [OWN_W-1:0] step_own;
      logic [OWN_W-1:0] match_own;

      step_own = '0;
      match_own = '0;
      for (int j = 0; j < 2; j++) begin
        for (int k = 0; k < P; k++) begin
          step_own = step_own + OWN_W'(tile_step[2*p + j][k]);
          match_own = match_own + OWN_W'(tile_match[2*p + j][k]);
        end
      end
      step_in = SUM_W'(step_own);
      match_in = SUM_W'(match_own);
      error_in = activation_error[2*p] || activation_error[2*p + 1];
      for (int k = p; k < P; k += LEVELS) begin
        error_in = error_in || weight_error[k];
      end
      if (p < LEVELS - 1) begin
        step_in = step_in + SUM_W'(level_step_sum[(p+1) % LEVELS]);
        match_in = match_in + SUM_W'(level_match_sum[(p+1) % LEVELS]);
        error_in = error_in || level_error[(p+1) % LEVELS];
      end
    end

    always_ff @(posedge core_clk) begin
      if (level_rst[p]) begin
        step_total <= '0;
        match_total <= '0;
        level_error[p] <= 1'b0;
      end else begin
        step_total <= step_in;
        match_total <= match_in;
        level_error[p] <= error_in;
      end
    end

    assign level_step_sum[p] = COUNT_W'(step_total);
    assign level_match_sum[p] = COUNT_W'(match_total);
  end

  // tiles: 2p west and 2p+1 east at level p
  for (genvar t = 0; t < TILES; t++) begin : g_tile
    localparam int L = t / 2;
    logic [2*P-1:0]      w_valid;
    logic [ELEM_W*2*P-1:0] w_data;
    logic                r_valid;
    logic [8*P-1:0]      r_data;
    logic                r_overflow;
    logic                r_done;

    for (genvar k = 0; k < P; k++) begin : g_link
      assign w_valid[2*k +: 2] = weight_link[L][k][1:0];
      assign w_data[2*ELEM_W*k +: 2*ELEM_W] = weight_link[L][k][LINK_W-1:2];
    end

    sca_tile u_tile (
      .core_clk       (core_clk),
      .core_rst_n     (!level_rst[L]),
      .w_valid        (w_valid),
      .w_data         (w_data),
      .w_credit       (tile_w_credit[t]),
      .a_valid        (activation_link[t][1:0]),
      .a_data         (activation_link[t][LINK_W-1:2]),
      .a_credit       (tile_a_credit[t]),
      .cfg_start      (level_cfg_start[L]),
      .cfg_accumulate (level_accumulate[L]),
      .cfg_relu       (level_relu[L]),
      .cfg_scale      (level_scale[L]),
      .r_valid        (r_valid),
      .r_data         (r_data),
      .r_overflow     (r_overflow),
      .r_done         (r_done),
      .r_step         (tile_step[t]),
      .r_match        (tile_match[t]),
      .scan_en        (scan_en),
      .scan_in        (scan_in[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS]),
      .scan_out       (scan_out[TILE_SCAN_CHAINS*t +: TILE_SCAN_CHAINS])
    );

    assign tile_result[t] = {r_data, r_done, r_overflow, r_valid};
  end

  // The top's own chains are stitched after placement.
  assign scan_out[TOP_SCAN_CHAINS-1:TILES*TILE_SCAN_CHAINS] = '0;

  // south end of the spine
  logic [TILES-1:0]          result_valid;
  logic [TILES-1:0][8*P-1:0] result_data;

  always_comb begin
    tiles_done = 1'b1;
    overflow_beat = 1'b0;
    for (int t = 0; t < TILES; t++) begin
      result_valid[t] = result[0][t][0];
      result_data[t] = result[0][t][RESULT_W-1:3];
      tiles_done = tiles_done && result[0][t][2];
      overflow_beat = overflow_beat || (result[0][t][0] && result[0][t][1]);
    end
  end

  assign step_sum = level_step_sum[0];
  assign match_sum = level_match_sum[0];
  assign feeder_error = level_error[0];

  // result stream
  sca_collector u_collector (
    .clk           (core_clk),
    .rst           (datapath_rst),
    .stop          (collector_stop),
    .result_valid  (result_valid),
    .result_data   (result_data),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tlast  (m_axis_tlast),
    .last_accepted (last_accepted)
  );

endmodule
