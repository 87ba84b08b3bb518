// Iguana-SCA result collector
module sca_collector
  import sca_pkg::*;
(
  input  logic                                 clk,
  input  logic                                 rst,
  input  logic                                 stop,
  input  logic [TILES-1:0]                     result_valid,
  input  logic [TILES-1:0][8*PES_PER_TILE-1:0] result_data,
  output logic                                 m_axis_tvalid,
  input  logic                                 m_axis_tready,
  output logic [63:0]                          m_axis_tdata,
  output logic                                 m_axis_tlast,
  output logic                                 last_accepted
);

  localparam int POSITIONS = TILES * PES_PER_TILE;
  localparam int BEATS = (POSITIONS + 7) / 8;
  localparam int BEAT_W = $clog2(BEATS);

  logic [TILES-1:0]    present;
  logic [BEATS-1:0]    complete;
  logic [BEAT_W-1:0]   next_beat;
  logic [64*BEATS-1:0] results;
  logic                load;
  logic                load_last;

  // Tile t channel k is byte P*t + k of the layer's sequence, which is the
  // order of result_data already. The results stay in the spine's level 0
  // result registers until the last beat is sent.
  assign results = (64*BEATS)'(result_data);

  // find the beats whose tiles have all reported
  for (genvar i = 0; i < BEATS; i++) begin : g_beat
    localparam int FIRST = 8 * i / PES_PER_TILE;
    localparam int LAST = (8 * i + 7) / PES_PER_TILE < TILES ? (8 * i + 7) / PES_PER_TILE : TILES - 1;

    assign complete[i] = &present[LAST:FIRST];
  end

  assign load = (!m_axis_tvalid || m_axis_tready) && complete[next_beat] && !stop;
  assign load_last = load && next_beat == BEAT_W'(BEATS - 1);

  // tiles reported
  always_ff @(posedge clk) begin
    if (rst || load_last) begin
      present <= '0;
    end else begin
      present <= present | result_valid;
    end
  end

  // offer the beats in order
  always_ff @(posedge clk) begin
    if (rst) begin
      next_beat <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      next_beat <= load_last ? '0 : next_beat + BEAT_W'(1);
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= load_last;
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= results[64*next_beat +: 64];
    end
  end

  // Register the accepted last beat to keep m_axis_tready off the layer end logic.
  always_ff @(posedge clk) begin
    if (rst) begin
      last_accepted <= 1'b0;
    end else begin
      last_accepted <= m_axis_tvalid && m_axis_tready && m_axis_tlast;
    end
  end

endmodule
