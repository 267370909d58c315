#!/bin/bash
# Hand mutants of the ECO 2 logic, each run through the patched bench
#
# Usage: make eco2-mutants
# TESTS can name fewer runs (one +test=... entry a line), to see the script
# fail on survivors. Results go to build/eco2_tb/mutants/.
set -u
cd "$(dirname "$0")/.."

src=build/eco2/src
work=build/eco2_tb/mutants
design=designs/ibwt_top_850_eco2.json
bench=$src/tb/ibwt_tb.sv
# Each simulation keeps about two threads busy, so two run at once
threads=2

if [ -z "${SIM:-}" ]; then
  echo "eco2-mutants: SIM names no simulator (see tools/flow.mk)"; exit 1
fi
for file in $bench $src/rtl/top/ibwt_regs.v $src/rtl/top/ibwt_distributor.v $src/rtl/top/ibwt_top.v; do
  test -s $file || { echo "eco2-mutants: $file is missing (make eco2-sources)"; exit 1; }
done

if [ -z "${TESTS:-}" ]; then
  TESTS=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["bench"]["plusargs"]))' $design) || exit 1
fi
test -n "$TESTS" || { echo "eco2-mutants: no runs"; exit 1; }

# Mutants: name, file, sed edit
mutants=(
  "control|-|-"
  "ECO 1 register block|ibwt_regs.v|eco1"
  "no stop_armed delay|ibwt_regs.v|s/assign stop_clear = stop_armed \&\&/assign stop_clear = stop_on_error \&\&/"
  "stop not qualified by core reset|ibwt_regs.v|s/ \&\& (page_in_flags != 3'd0) \&\& !core_reset;/ \&\& (page_in_flags != 3'd0);/"
  "stop loses to the ENGINE_EN write|ibwt_regs.v|s/engine_en <= request_data\[0\] \&\& !stop_clear;/engine_en <= ctrl_write ? request_data[0] : 1'b0;/"
  "stop left out of the ENGINE_EN enable|ibwt_regs.v|s/end else if (ctrl_write || stop_clear) begin/end else if (ctrl_write) begin/"
  "good pages stop too|ibwt_regs.v|s/assign stop_clear = stop_armed \&\& page_in \&\& (page_in_flags != 3'd0)/assign stop_clear = stop_armed \&\& page_in/"
  "bit not reset|ibwt_regs.v|/stop_on_error <= 1'b0;/d"
  "bit from request_data[2]|ibwt_regs.v|s/stop_on_error <= request_data\[1\];/stop_on_error <= request_data[2];/"
  "read bit in ERROR, not CTRL|ibwt_regs.v|s/lane_en, 2'd0, stop_on_error, engine_en}/lane_en, 3'd0, engine_en}/; s/read_value = {29'd0, error_bits};/read_value = {29'd0, error_bits} | {30'd0, stop_on_error, 1'b0};/"
  "read without the word-0 AND|ibwt_regs.v|s/core_rdata <= read_value;/core_rdata <= read_value | {30'd0, stop_on_error, 1'b0};/"
  "no stop in the page's last cycle|ibwt_distributor.v|s/assign stop_block = stop_last || stop_push;/assign stop_block = stop_push;/"
  "no stop in the push cycle|ibwt_distributor.v|s/assign stop_block = stop_last || stop_push;/assign stop_block = stop_last;/"
  "stop held as a level|ibwt_distributor.v|s/assign stop_block = stop_last || stop_push;/assign stop_block = stop_last || stop_push || (stop_on_error \&\& !engine_en);/"
  "last cycle without the short page state|ibwt_distributor.v|s/((state == STATE_PAD) || (state == STATE_PAGE \&\& header_error))/(state == STATE_PAGE \&\& header_error)/"
  "last cycle without the header error|ibwt_distributor.v|s/((state == STATE_PAD) || (state == STATE_PAGE \&\& header_error))/(state == STATE_PAD)/"
  "push cycle with the bit, not its armed copy|ibwt_distributor.v|s/assign stop_push  = stop_armed \&\&/assign stop_push  = stop_on_error \&\&/"
  "push cycle on every push|ibwt_distributor.v|s/ \&\& order_push \&\& (order_flags != 3'd0);/ \&\& order_push;/"
)
# Two mutants change no port and no register read, so they must survive.
# Without the reset term the stop clears ENGINE_EN in the first cycle of a
# core reset, but the reset lasts at least 16 cycles and sets it again in the
# second, while reads wait for the reset's end and in_tready is held low. A
# stop held while ENGINE_EN is low changes nothing, since can_start already
# needs ENGINE_EN.
equivalent_names="stop not qualified by core reset|stop held as a level"

rm -rf $work && mkdir -p $work
rtl_files=$(python3 -c 'import json, sys; print("\n".join(json.load(open(sys.argv[1]))["files"]))' $design) || exit 1
models="tb/models/icg_cell.v $(ls tb/models/fakeram*.v tb/models/fakeregfile*.v)"

run_mutant() {
  local folder=$1 number=0 plusargs run pids=()
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/_/g; s/=/_/g')
    ( timeout 300 $SIM sim -f $folder/files.f --top ibwt_tb --seed 1 --timescale 1ns/1ps --threads 1 --build-threads 1 \
        $plusargs +period_ns=1.176 > $folder/$run.log 2>&1 < /dev/null
      echo $? > $folder/$run.status ) &
    pids+=($!)
    if [ ${#pids[@]} -ge $threads ]; then wait ${pids[0]}; pids=("${pids[@]:1}"); fi
  done <<< "$TESTS"
  wait
}

survivors=""
summary=$work/summary.txt
: > $summary
for entry in "${mutants[@]}"; do
  IFS='|' read -r name file edit <<< "$entry"
  slug=$(echo "$name" | tr -c 'A-Za-z0-9\n' '_' | tr 'A-Z' 'a-z')
  folder=$work/$slug
  mkdir -p $folder/rtl

  # Mutated copy of the patched RTL
  cp $src/rtl/top/ibwt_regs.v $src/rtl/top/ibwt_distributor.v $src/rtl/top/ibwt_top.v $folder/rtl/
  if [ "$edit" = "eco1" ]; then
    cp build/eco1/src/rtl/top/ibwt_regs.v $folder/rtl/ibwt_regs.v
    printf '%s\n' '/ibwt_regs u_regs/,/);/{/stop_on_error/d}' > $folder/top.sed
    sed -i -f $folder/top.sed $folder/rtl/ibwt_top.v
    sed -i 's/^  wire         stop_on_error;$/  wire         stop_on_error = 1'"'"'b0;/' $folder/rtl/ibwt_top.v
  elif [ "$file" != "-" ]; then
    sed -i "$edit" $folder/rtl/$file
    if cmp -s $folder/rtl/$file $src/rtl/top/$file; then
      echo "eco2-mutants: the edit of \"$name\" changed nothing in $file"; exit 1
    fi
  fi
  echo "$rtl_files" | sed "s#^$src/rtl/top/#$folder/rtl/#" > $folder/rtl.f
  printf '%s\n' $models > $folder/files.f
  cat $folder/rtl.f >> $folder/files.f
  echo $bench >> $folder/files.f

  run_mutant $folder
  failing=""
  first=""
  broken=""
  while read -r plusargs; do
    [ -n "$plusargs" ] || continue
    run=$(echo "$plusargs" | sed 's/^+//; s/ +/_/g; s/=/_/g')
    status=$(cat $folder/$run.status 2>/dev/null || echo none)
    if [ "$status" = 0 ] && grep -qx 'BENCH PASS' $folder/$run.log; then
      continue
    fi
    line=$(grep -m1 -h 'BENCH FAIL' $folder/$run.log)
    if [ -z "$line" ]; then
      broken="$broken $run"
      line="exit $status, no BENCH FAIL line: $(grep -m1 -i 'error' $folder/$run.log)"
    fi
    failing="$failing $run"
    [ -n "$first" ] || first="$run: $line"
  done <<< "$TESTS"

  if [ "$name" = "control" ]; then
    if [ -n "$failing" ]; then
      echo "eco2-mutants: the unmutated RTL fails:$failing ($first)"; exit 1
    fi
    echo "control: every run passes" | tee -a $summary
    continue
  fi
  if [ -n "$broken" ]; then
    echo "eco2-mutants: $name: runs that did not end on a verdict:$broken"; exit 1
  fi
  if [ -z "$failing" ]; then
    if echo "$name" | grep -qxE "$equivalent_names"; then
      echo "$name: survives (equivalent)" | tee -a $summary
    else
      echo "$name: SURVIVES" | tee -a $summary
      survivors="$survivors; $name"
    fi
  else
    echo "$name: caught by$failing; first $first" | tee -a $summary
  fi
done

if [ -n "$survivors" ]; then
  echo "ECO2 MUTANTS FAIL: survivors${survivors#;}"; exit 1
fi
echo "ECO2 MUTANTS PASS"
