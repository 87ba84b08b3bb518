// Iguana-SCA core side control
module sca_core_ctrl #(
  parameter int COUNT_W = 6
) (
  input  logic        clk,
  input  logic        core_rst,
  input  logic        fab_rst,
  input  logic        start_request,
  output logic        start_acknowledge,
  input  logic        settings_accumulate,
  output logic        copy,
  output logic        cfg_start,
  output logic        cfg_accumulate,
  output logic        feed_start,
  output logic        datapath_rst,
  output logic        load_open,
  output logic        collector_stop,
  input  logic        tiles_done,
  input  logic [COUNT_W-1:0] step_sum,
  input  logic [COUNT_W-1:0] match_sum,
  input  logic        overflow_beat,
  input  logic        feeder_error,
  input  logic        last_accepted,
  input  logic        m_axis_tvalid,
  input  logic        m_axis_tready,
  output logic        done_request,
  input  logic        done_acknowledge,
  output logic [31:0] layer_cycles,
  output logic [31:0] mac_count,
  output logic [31:0] step_count,
  output logic        format_error,
  output logic        overflow
);

  localparam logic [4:0] FEED_DELAY = 5'd7;
  localparam logic [4:0] DONE_GUARD = 5'd16;

  logic       start_seen;
  logic       done_acknowledge_seen;
  logic       running;
  logic [4:0] since_start;
  logic       layer_end;
  logic       done_pending;
  logic       fab_rst_before;
  logic       clear_wait;
  logic       clearing;
  logic [3:0] clear_count;
  logic       clear_begin;

  // handshake synchronizers
  sca_sync u_start_sync (
    .clk (clk),
    .d   (start_request),
    .q   (start_seen)
  );

  sca_sync u_done_sync (
    .clk (clk),
    .d   (done_acknowledge),
    .q   (done_acknowledge_seen)
  );

  // A start is taken only when the core is idle, so a late one waits for the clear to end.
  assign copy = start_seen && !start_acknowledge && !running && !fab_rst && !clear_wait && !clearing;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      start_acknowledge <= 1'b0;
    end else if (copy) begin
      start_acknowledge <= 1'b1;
    end else if (!start_seen) begin
      start_acknowledge <= 1'b0;
    end
  end

  // layer sequence
  // The collector registers the accepted last beat, so a layer without the
  // accumulate bit ends, and LAYER_CYCLES stops, one cycle after it.
  assign layer_end = running && (cfg_accumulate ? (since_start >= DONE_GUARD && tiles_done) : last_accepted);

  always_ff @(posedge clk) begin
    if (core_rst) begin
      running <= 1'b0;
      cfg_start <= 1'b0;
      cfg_accumulate <= 1'b0;
      feed_start <= 1'b0;
      since_start <= '0;
    end else begin
      cfg_start <= copy;
      feed_start <= running && since_start == FEED_DELAY;
      if (copy) begin
        running <= 1'b1;
        cfg_accumulate <= settings_accumulate;
        since_start <= '0;
      end else begin
        if (layer_end || clear_begin) begin
          running <= 1'b0;
        end
        if (since_start != '1) begin
          since_start <= since_start + 5'd1;
        end
      end
    end
  end

  // The figures have no reset. A core reset can arrive while the done request
  // is still crossing, and the fabric side must then capture the layer's values.
  always_ff @(posedge clk) begin
    if (copy) begin
      layer_cycles <= '0;
      mac_count <= '0;
      step_count <= '0;
      format_error <= 1'b0;
      overflow <= 1'b0;
    end else begin
      if (running) begin
        layer_cycles <= layer_cycles + 32'd1;
      end
      mac_count <= mac_count + 32'(match_sum);
      step_count <= step_count + 32'(step_sum);
      if (running && overflow_beat) begin
        overflow <= 1'b1;
      end
      if (layer_end) begin
        format_error <= feeder_error;
      end
    end
  end

  // done handshake
  always_ff @(posedge clk) begin
    if (core_rst || fab_rst) begin
      done_pending <= 1'b0;
      done_request <= 1'b0;
    end else begin
      if (layer_end) begin
        done_pending <= 1'b1;
      end else if (done_pending && !done_request && !done_acknowledge_seen) begin
        done_pending <= 1'b0;
      end
      if (done_pending && !done_request && !done_acknowledge_seen) begin
        done_request <= 1'b1;
      end else if (done_acknowledge_seen) begin
        done_request <= 1'b0;
      end
    end
  end

  // clear after a fabric reset
  assign clear_begin = fab_rst && !fab_rst_before;
  assign collector_stop = clear_begin || clear_wait || clearing;

  always_ff @(posedge clk) begin
    if (core_rst) begin
      fab_rst_before <= 1'b0;
      clear_wait <= 1'b0;
      clearing <= 1'b0;
      clear_count <= '0;
    end else begin
      fab_rst_before <= fab_rst;

      // Hold the datapath until the beat on m_axis, if any, is accepted.
      if (clear_begin || clear_wait) begin
        clear_wait <= m_axis_tvalid && !m_axis_tready;
        if (!m_axis_tvalid || m_axis_tready) begin
          clearing <= 1'b1;
          clear_count <= '0;
        end
      end else if (clearing) begin
        clear_count <= clear_count + 4'd1;
        if (clear_count == '1) begin
          clearing <= 1'b0;
        end
      end
    end
  end

  // datapath reset and load window
  always_ff @(posedge clk) begin
    datapath_rst <= core_rst || clearing;
  end

  always_ff @(posedge clk) begin
    if (core_rst) begin
      load_open <= 1'b0;
    end else begin
      load_open <= !(copy || (running && !layer_end) || clear_begin || clear_wait || (clearing && clear_count != '1));
    end
  end

endmodule
