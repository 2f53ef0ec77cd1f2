#!/bin/bash
# USE
# tools/worst_path.sh RUN LEVEL MODE CORNER [ENDPOINT...], from the
# repository. LEVEL is tile, top or flat. The tile and top sessions read
# the layout that the level's sign-off exported, with its parasitics and
# its copies of the sequential libraries (SIGNOFF_DIR); PATHS_LAYOUT,
# PATHS_SPEF and PATHS_LIBERTY put others in their place. PATHS_FROM
# names the ports or pins that the endpoint paths must start from.
#
# The tile and top sessions run in OpenROAD, the sign-off's own timer,
# since laypnr read the tile's worst setup 0.02 ps and its worst hold
# 1.0 ps below sign-off on the same inputs (paths-12-router).
# PATHS_TIMER=laypnr runs them in laypnr all the same. The flat session
# runs in laypnr, as make flat-timing does.
set -e
root=${PATHS_ROOT:-/var/cache/bandura-ntd/paths12}
build=${PATHS_BUILD:-build}
signoff=${SIGNOFF_DIR:-$build/signoff}
run=$1 level=$2 mode=$3 corner=$4
shift 4
upper=$(echo $corner | tr a-z A-Z)

# INPUTS
case $level in
    tile)
        layout=${PATHS_LAYOUT:-$signoff/ntd_tile/layout/final.def}
        spef=${PATHS_SPEF:-$signoff/ntd_tile/parasitics/$upper.spef}
        liberty=${PATHS_LIBERTY:-$signoff/ntd_tile/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM} ;;
    top)
        layout=${PATHS_LAYOUT:-$signoff/ntd_top/layout/final.def}
        spef=${PATHS_SPEF:-$signoff/ntd_top/parasitics/$upper.spef}
        liberty=${PATHS_LIBERTY:-$signoff/ntd_top/liberty/opt/orfs/flow/platforms/asap7/lib/NLDM} ;;
    flat)
        layout=none
        spef=none
        liberty=none ;;
    *)
        echo "worst_path: unknown level $level" >&2; exit 1 ;;
esac

# SESSION
timer="openroad -no_splash -no_init -threads 4 -exit tools/worst_path.tcl"
if [ $level = flat ] || [ "${PATHS_TIMER:-openroad}" = laypnr ]; then
    timer="laypnr -threads 4 -exit tools/worst_path.tcl"
fi

# The top reads the tile's abstract views, the ones its sign-off names.
out=$root/$run/${level}_${mode}_${corner}
rm -rf $out
mkdir -p $out
env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TILE_ABSTRACT_DIR=$build/ntd_tile/abstract \
    TOP_NETLIST=$build/ntd_top/6_final.v TOP_SPEF=$build/ntd_top/6_final.spef \
    TILE_NETLIST=$build/ntd_tile/6_final.v TILE_SPEF=$build/ntd_tile/6_final.spef \
    PATHS_LEVEL=$level PATHS_MODE=$mode PATHS_CORNER=$corner PATHS_OUT=$out \
    PATHS_LAYOUT=$layout PATHS_SPEF=$spef PATHS_LIBERTY=$liberty PATHS_ENDPOINTS="$*" \
    PATHS_FROM="${PATHS_FROM:-}" \
    $timer > $out/session.log 2>&1
echo $out
