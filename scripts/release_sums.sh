#!/bin/sh
# SHA-256 of the final DEF, netlist and GDS of every level of every revision,
# read from a build folder (default build). It fails if any file is missing,
# so that a partial build never gives a short list.
# Usage: scripts/release_sums.sh [BUILD_DIR [FOLDERS]]
# FOLDERS, a quoted list, defaults to the eight of release 1.2.
build=${1:-build}
folders=${2:-"lane top lane850 top850 lane1000 top1000 top850_eco1 top1000_eco1"}
status=0
for dir in $folders; do
    for file in db/final.def db/final.v final.gds; do
        path=$build/$dir/$file
        if [ -s "$path" ]; then
            sum=$(sha256sum "$path" | cut -d' ' -f1)
            echo "$sum  $dir/$file"
        else
            echo "release_sums: $dir/$file is missing" >&2
            status=1
        fi
    done
done
exit $status
