#!/bin/bash
# USE
# tools/timer_gap.sh RUN CORNER CHANGE [SPEF], from the repository. The
# release's constraints and library list are taken from commit 876ba9d
# into the run's folder, since this checkout moves on under other edits.
set -e
gaps=${GAP_ROOT:-/var/cache/bandura-ntd/gaps}
build=${GAP_BUILD:-/var/cache/bandura-ntd/release_build}
run=$1 corner=$2 change=$3 spef=$4
script=$PWD/tools/timer_gap.tcl

# RELEASE FILES
release=$gaps/release
mkdir -p $release/flow/top $release/constraints
for file in flow/top/libraries.tcl constraints/ntd_top.sdc constraints/ntd_top_func.sdc constraints/ntd_top_shift.sdc; do
    git show 876ba9d:$file > $release/$file
done

# SESSION
out=$gaps/$run/${corner}_${change}${spef:+_$(basename $spef .spef)}
mkdir -p $out
cd $release
env PLATFORM_DIR=/opt/orfs/flow/platforms/asap7 TILE_ABSTRACT_DIR=$build/ntd_tile/abstract \
    GAP_BUILD=$build GAP_CORNER=$corner GAP_CHANGE=$change GAP_OUT=$out ${spef:+GAP_SPEF=$spef} \
    laypnr -threads 4 -exit $script > $out/laypnr.log 2>&1
echo $out
