#!/bin/bash
# Clock arrival sessions of one release and setup

set -euo pipefail

release=$1
setup=$2
corner=${CORNER:-SS}
here=$(cd "$(dirname "$0")" && pwd)
root=$(cd "$here/../../.." && pwd)
work=${ARRIVAL_BUILD:-$root/build/arrival}
mkdir -p "$work"

# Pick the release's builds
# RELEASE_BUILD is the build folder of a whole make signoff on the release's
# own commit, which holds the routed layouts and sign-off's output.
build=${RELEASE_BUILD:?set RELEASE_BUILD to the build folder of make signoff on the release commit}
case $release in
    1.1)
        top=$build/sca_top_eco
        signoff=$build/signoff/sca_top_eco
        ;;
    1.2)
        top=$build/sca_top
        signoff=$build/signoff/sca_top
        ;;
    *)
        echo "run: unknown release $release" >&2
        exit 1
        ;;
esac

# Name the corner's cells as the flow does
libs=""
for vt in LVT RVT SLVT; do
    lib_dir=/opt/orfs/flow/platforms/asap7/lib/NLDM
    seq=$lib_dir/asap7sc7p5t_SEQ_${vt}_${corner}_nldm_220123.lib
    if [ "${SEQ_LIBS:-stock}" = signoff ]; then
        seq=$signoff/liberty$seq
    fi
    libs="$libs $lib_dir/asap7sc7p5t_AO_${vt}_${corner}_nldm_211120.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_INVBUF_${vt}_${corner}_nldm_220122.lib.gz"
    libs="$libs $lib_dir/asap7sc7p5t_OA_${vt}_${corner}_nldm_211120.lib.gz"
    libs="$libs $seq"
    libs="$libs $lib_dir/asap7sc7p5t_SIMPLE_${vt}_${corner}_nldm_211120.lib.gz"
done

# Set up the tile model and the top's wires
case $setup in
    flat)
        tile_model=netlist
        top_spef=$top/6_final.spef
        ;;
    flat_signoff_wires)
        tile_model=netlist
        top_spef=$signoff/parasitics/$corner.spef
        ;;
    view)
        tile_model=view
        top_spef=$top/6_final.spef
        ;;
    view_signoff_wires)
        tile_model=view
        top_spef=$signoff/parasitics/$corner.spef
        ;;
    *)
        top_spef=${TOP_SPEF:?}
        tile_model=${TILE_MODEL:?}
        ;;
esac

name=${release}_${setup}_${corner}${TAG:+_$TAG}
echo "run: $name"
export OUT=$work/$name.tsv TRACE_OUT=$work/${name}_trace.tsv
export CORNER=$corner CORNER_LIBS="$libs" SRAM_LIB=/opt/orfs/flow/platforms/asap7/lib/NLDM/fakeram_256x128.lib
export TILE_MODEL=$tile_model TILE_LIB=$build/sca_tile/views/sca_tile_$corner.lib
export TILE_NETLIST=$build/sca_tile/6_final.v TILE_SPEF=$build/sca_tile/6_final.spef
export TOP_NETLIST=$top/6_final.v TOP_SPEF=$top_spef
export SDC=${SDC:-$root/constraints/sca_top.sdc} SCA_MODE=func
export TRACE=${TRACE:-$(cat "$here/registers.txt")}

# Write the timing view, or the arrivals
if [ "${VIEW:-0}" = 1 ]; then
    export VIEW_OUT=$work/${name}_view.lib SCA_VIEWS=1
    sta -no_splash -exit -threads 4 "$here/view.tcl" > "$work/${name}_view.log" 2>&1
    grep -E '^(view:|Error)' "$work/${name}_view.log"
else
    sta -no_splash -exit -threads 4 "$here/arrivals.tcl" > "$work/$name.log" 2>&1
    grep -E '^(arrivals:|Error)' "$work/$name.log"
fi
