#!/bin/bash
# Delay of each candidate cell at SS and FF, and FF over SS

set -euo pipefail
here=$(cd "$(dirname "$0")" && pwd)
work=${CLOCK_STUDY_BUILD:-$here/../../../build/clock_1200}
mkdir -p "$work"
python3 "$here/stage_cells.py" "$work/stages.v" "$work/stages.txt"
for corner in SS FF; do
    CORNER=$corner STAGE_NETLIST=$work/stages.v STAGE_CELLS=$work/stages.txt \
        sta -no_splash -exit "$here/stage_delay.tcl" 2>&1 | grep '^stage ' > "$work/stages_$corner.txt"
done
paste "$work/stages_SS.txt" "$work/stages_FF.txt" | awk '{printf "%-22s SS %5.1f FF %5.1f ratio %.2f\n", $3, $4, $8, $8 / $4}'
