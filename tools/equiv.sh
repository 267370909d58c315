#!/bin/bash
# Equivalence of a layout netlist with the RTL, by eqcheck
# usage: equiv.sh TOP FOLDER NETLIST JOB_TEMPLATE "RTL FILES" "LIBERTY FILES" THREADS [STAGES] [BLACK BOXES]
set -euo pipefail
top=$1 folder=$2 netlist=$3 template=$4 sources=$5 libs=$6 threads=$7
stages=${8:-$(dirname "$(dirname "$netlist")")/synth/stages}
boxes=${9:-}
test -d "$stages" || { echo "equiv.sh: synthesis stages $stages are missing"; exit 1; }

# eqcheck refuses paths through a symbolic link and inputs in its own folder, so
# it runs in the resolved folder with every input one level below.
mkdir -p "$folder"
folder=$(realpath "$folder")
rm -rf "$folder/in"
mkdir -p "$folder/in"
cp -r "$stages" "$folder/in/stages"

# Reference without the scan outputs, which the RTL ties low
box_options=()
for box in $boxes; do box_options+=(--blackbox "$box"); done
gatesyn ref --top "$top" $(printf -- '--lib %s ' $libs) "${box_options[@]}" \
  --remove-port scan_out --findings "$folder/in/ref.findings" -o "$folder/in/ref.v" $sources

# Netlist without the scan outputs, which become plain wires
perl -0pe 's/,\s*scan_out\s*\)/)/ or s/\bscan_out\s*,\s*//; s/^(\s*)output(\s+\[\d+:\d+\])?\s+scan_out;/$1wire$2 scan_out;/m' \
  "$netlist" > "$folder/in/net.v"
grep -q "wire \[7:0\] scan_out;" "$folder/in/net.v" || { echo "equiv.sh: scan_out not found in $netlist"; exit 1; }

# A black-box lane's scan inputs are joined into the chains by the layout. The
# copy takes them back to the top's scan_in, as the RTL connects them.
for box in $boxes; do
  count=$(grep -c "^ *$box " "$folder/in/net.v" || true)
  test "$count" -gt 0 || { echo "equiv.sh: no instance of $box in $netlist"; exit 1; }
  perl -0pi -e "s/(\\n\\s*$box\\s+\\S+\\s*\\((?:(?!\\);).)*?)\\.scan_in\\(\\{[^}]*\\}\\)/\$1.scan_in(scan_in)/gs" "$folder/in/net.v"
  joined=$(perl -0ne "print scalar(() = /\\n\\s*$box\\s+\\S+\\s*\\((?:(?!\\);).)*?\\.scan_in\\(scan_in\\)/gs)" "$folder/in/net.v")
  test "$joined" -eq "$count" || { echo "equiv.sh: $joined of $count $box instances rejoined to scan_in"; exit 1; }
done

lib_list=$(printf "'%s', " $libs)
sed -e "s|@LIBS@|[${lib_list%, }]|" -e "s|@THREADS@|$threads|" "$template" > "$folder/job.yaml"
cd "$folder"
eqcheck --config job.yaml
