#!/bin/bash
# Trace the clock paths of a routed top's port registers at one corner
# Usage: run.sh NAME TOP_BUILD TILE_BUILD SDC [CORNER]

set -euo pipefail

name=$1
top=$2
tile=$3
sdc=$4
corner=${5:-SS}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${CLOCK_STUDY_BUILD:-$root/build/clock_1200}
mkdir -p "$work"

# Name the corner's cells as the flow does
libs=""
lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
for vt in LVT RVT SLVT; do
    libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib"
    libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
done

export CORNER_LIBS="$libs" SRAM_LIB=$lib_dir/fakeram_256x128.lib
export TILE_LIB=$tile/views/sca_tile_$corner.lib
export TOP_NETLIST=$top/6_final.v TOP_SPEF=$top/6_final.spef
export SDC=$sdc SCA_MODE=func
export OUT=$work/${name}_$corner.tsv
sta -no_splash -exit -threads 4 "$here/trace.tcl" > "$work/${name}_$corner.log" 2>&1
grep -E '^(trace:|Error)' "$work/${name}_$corner.log"
