#!/bin/bash
# Delay cells and stages in sta, from the kit's Liberty

set -euo pipefail
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
work=${CELL_DELAY_BUILD:-build/study_hold}
mkdir -p "$work"

# Write one path per cell, each into a BUFx2 behind a 0.6 fF pin
# The cells' early delays serve hold, and the tap stage's late delay the arrival.
cat > "$work/cells.v" <<'VERILOG'
module cells(input a, output y1, output y2, output y3, output y4, output y5, output y6, output stage);
  BUFx2_ASAP7_75t_R b0 (.A(a), .Y(n0));
  BUFx2_ASAP7_75t_R c1 (.A(n0), .Y(m1)); BUFx2_ASAP7_75t_R l1 (.A(m1), .Y(y1));
  HB1xp67_ASAP7_75t_R c2 (.A(n0), .Y(m2)); BUFx2_ASAP7_75t_R l2 (.A(m2), .Y(y2));
  HB2xp67_ASAP7_75t_R c3 (.A(n0), .Y(m3)); BUFx2_ASAP7_75t_R l3 (.A(m3), .Y(y3));
  HB3xp67_ASAP7_75t_R c4 (.A(n0), .Y(m4)); BUFx2_ASAP7_75t_R l4 (.A(m4), .Y(y4));
  HB4xp67_ASAP7_75t_R c5 (.A(n0), .Y(m5)); BUFx2_ASAP7_75t_R l5 (.A(m5), .Y(y5));
  BUFx4_ASAP7_75t_R c6 (.A(n0), .Y(m6)); BUFx2_ASAP7_75t_R l6 (.A(m6), .Y(y6));
  BUFx16f_ASAP7_75t_SL tap (.A(a), .Y(t0));
  BUFx16f_ASAP7_75t_SL tap_stage (.A(t0), .Y(t1));
  BUFx16f_ASAP7_75t_L root (.A(t1), .Y(stage));
endmodule
VERILOG

# Time each corner in a session of its own
for corner in FF SS; do
    echo "cell delays: $corner"
    cat > "$work/cells_$corner.tcl" <<TCL
foreach vt {RVT SLVT LVT} {
    foreach file [glob $lib_dir/asap7sc7p5t_INVBUF_\${vt}_${corner}_nldm_*.lib*] {
        read_liberty \$file
    }
}
read_verilog $work/cells.v
link_design cells
create_clock -name clock -period 1000
set_input_delay 0 -clock clock [get_ports a]
set_output_delay 0 -clock clock [all_outputs]
set_load 0.6 [all_outputs]
set_load 4 [get_ports stage]
set_load 2 [get_nets t1]
foreach port {y1 y2 y3 y4 y5 y6} {
    report_checks -path_delay min -to \$port -format full -digits 1
}
report_checks -path_delay max -to stage -format full -digits 1
TCL
    sta -no_splash -exit "$work/cells_$corner.tcl" 2>&1 | grep -E '(c[1-6]|tap_stage)/Y' | sed "s/^/$corner /"
done
