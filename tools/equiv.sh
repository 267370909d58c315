#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck
# usage: equiv.sh TOP FOLDER NETLIST JOB_TEMPLATE "RTL FILES" "LIBERTY FILES" THREADS
set -euo pipefail
top=$1 folder=$2 netlist=$3 template=$4 sources=$5 libs=$6 threads=$7
stages=$(dirname "$(dirname "$netlist")")/synth/stages

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

# Reference without the scan outputs, which the RTL ties low
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) --remove-port scan_out \
  --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $sources

# Netlist without the scan outputs, which become plain wires
perl -0pe 's/,\s*scan_out\s*\)/)/ or s/\bscan_out\s*,\s*//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
  "$netlist" > "$folder/in/net.v"
grep -q "wire \[7:0\] scan_out;" "$folder/in/net.v" || { echo "equiv.sh: scan_out not found in $netlist"; exit 1; }

lib_list=$(printf "'%s', " $libs)
sed -e "s|@LIBS@|[${lib_list%, }]|" -e "s|@THREADS@|$threads|" "$template" > "$folder/job.yaml"
cd "$folder"
eqcheck --config job.yaml
