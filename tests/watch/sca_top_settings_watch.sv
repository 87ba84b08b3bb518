// Iguana-SCA top, watch of the settings' loads
module sca_top_settings_watch #(
  parameter int LEVELS = 4,
  parameter int STREAMS = 6,
  parameter int TILE_COUNT = 8,
  parameter int SCALE_W = 192,
  parameter int TAPS_W = 8
) (
  input logic                clk,
  input logic                cfg_start,
  input logic                level_cfg_start [LEVELS],
  input logic                level_relu [LEVELS],
  input logic [SCALE_W-1:0]  level_scale [LEVELS],
  input logic [TAPS_W-1:0]   level_taps [LEVELS],
  input logic [7:0]          level_wstart [LEVELS][STREAMS],
  input logic [7:0]          level_astart [LEVELS][TILE_COUNT]
);

  timeunit 1ns;
  timeprecision 1ps;

  // Settings of a level as one word
  function automatic logic [SCALE_W+TAPS_W+8*(STREAMS+TILE_COUNT):0] settings(int level);
    logic [SCALE_W+TAPS_W+8*(STREAMS+TILE_COUNT):0] word;
    word = {level_relu[level], level_scale[level], level_taps[level]};
    for (int k = 0; k < STREAMS; k++) word = {word, level_wstart[level][k]};
    for (int t = 0; t < TILE_COUNT; t++) word = {word, level_astart[level][t]};
    return word;
  endfunction

  // Compare each level's settings just after every edge
  // A level above 0 loads only when the start pulse reaches it, so its
  // settings may change at an edge only if that pulse was high before it.
  logic [SCALE_W+TAPS_W+8*(STREAMS+TILE_COUNT):0] held [LEVELS];
  logic loading [LEVELS];
  int unsigned loads;
  int unsigned faults;
  bit started;

  always @(posedge clk) begin
    #0.01;
    for (int p = 1; p < LEVELS; p++) begin
      if (started && settings(p) !== held[p]) begin
        loads++;
        if (!loading[p]) begin
          faults++;
          if (faults <= 5) $error("WATCH level %0d settings changed at %0t without its start", p, $time);
        end
      end
      held[p] = settings(p);
      loading[p] = (p == 1) ? cfg_start : level_cfg_start[p-2];
    end
    started = 1;
  end

  final begin
    if (faults == 0) $display("WATCH PASS settings changed %0d times, each behind its start", loads);
    else $display("WATCH FAIL %0d changes without a start", faults);
  end

endmodule

bind sca_top sca_top_settings_watch #(
  .LEVELS(LEVELS), .STREAMS(P), .TILE_COUNT(TILES), .SCALE_W(32 * P), .TAPS_W(TAP_W)
) u_settings_watch (
  .clk             (core_clk),
  .cfg_start       (cfg_start),
  .level_cfg_start (level_cfg_start),
  .level_relu      (level_relu),
  .level_scale     (level_scale),
  .level_taps      (level_taps),
  .level_wstart    (level_wstart),
  .level_astart    (level_astart)
);
