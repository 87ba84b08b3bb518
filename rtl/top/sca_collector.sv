// Iguana-SCA result collector
module sca_collector
  import sca_pkg::*;
(
  input  logic                        clk,
  input  logic                        rst,
  input  logic                        stop,
  input  logic [TILES-1:0]            beat_valid,
  input  logic [TILES-1:0][8*PES_PER_TILE-1:0] beat_data,
  output logic                        m_axis_tvalid,
  input  logic                        m_axis_tready,
  output logic [8*PES_PER_TILE-1:0]   m_axis_tdata,
  output logic                        m_axis_tlast,
  output logic                        last_accepted
);

  logic [TILES-1:0] present;
  logic [2:0]       next_tile;
  logic             load;

  // The beats themselves stay in the spine's level 0 result registers until sent.
  assign load = (!m_axis_tvalid || m_axis_tready) && present[next_tile] && !stop;
  assign last_accepted = m_axis_tvalid && m_axis_tready && m_axis_tlast;

  // beats waiting
  always_ff @(posedge clk) begin
    if (rst) begin
      present <= '0;
    end else begin
      for (int t = 0; t < TILES; t++) begin
        if (beat_valid[t]) begin
          present[t] <= 1'b1;
        end else if (load && next_tile == 3'(t)) begin
          present[t] <= 1'b0;
        end
      end
    end
  end

  // offer in tile order
  always_ff @(posedge clk) begin
    if (rst) begin
      next_tile <= '0;
      m_axis_tvalid <= 1'b0;
      m_axis_tlast <= 1'b0;
    end else if (load) begin
      next_tile <= next_tile + 3'd1;
      m_axis_tvalid <= 1'b1;
      m_axis_tlast <= next_tile == 3'(TILES - 1);
    end else if (m_axis_tready) begin
      m_axis_tvalid <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (load) begin
      m_axis_tdata <= beat_data[next_tile];
    end
  end

endmodule
