#!/bin/bash
set -o pipefail
limit=0.15
out=${POWER_OUT:-${CHECKS_OUT:-build/checks}/power}
bench_root=${BENCH_ROOT:-.}
idle_window="64 23400"                    # epoch cycles of the idle run, after its first register access
load_window="2048 40960"                  # epoch cycles of the workload, frames 8 to 160 of the acquisition
mkdir -p $out
rm -f $out/*.saif $out/*.log $out/fdmd.v $out/design.odb

# The bench runs at the core period of design.json, as the sign-off bench does.
period=$(python3 -c 'import json; print(json.load(open("design.json"))["clocks"][0]["period_ns"])') \
  || { echo "check-power: FAIL no core period in design.json"; exit 1; }

# NETLIST
# The final netlist is written from the routed database. Until that exists, the synthesized netlist
# stands in, without wire loads.
odb=${POWER_SOURCE_ODB:-build/pnr/6_final.odb}
if [ -f $odb ]; then
  source_name=$odb
  # The netlist and the power come from one copy, so that a flow run meanwhile cannot mix them.
  cp $odb $out/design.odb
  NETLIST_ODB=$out/design.odb NETLIST_OUT=$out/fdmd.v openroad -no_init -exit -threads 1 tests/signoff/write_netlist.tcl \
    > $out/netlist.log 2>&1 || { echo "check-power: FAIL netlist from $source_name, see $out/netlist.log"; exit 1; }
  design="POWER_ODB=$out/design.odb"
  basis="netlist of the database, parasitics estimated from placement unless a typical SPEF exists"
else
  source_name=${POWER_SOURCE_NETLIST:-build/synth/fdmd.v}
  [ -f $source_name ] || { echo "check-power: FAIL missing netlist $source_name"; exit 1; }
  cp $source_name $out/fdmd.v
  design="POWER_NETLIST=$out/fdmd.v"
  basis="synthesized netlist with pin loads only and no clock tree, so an estimate"
fi

# SIMULATION
tests/signoff/cell_models.sh $out/cells || { echo "check-power: FAIL cell models, see $out/cells/cells.log"; exit 1; }
srams=$(tests/signoff/sram_models.sh $out/fdmd.v) || { echo "check-power: FAIL SRAM models"; exit 1; }
verilator --binary --timing --trace-saif --trace-underscore -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --timescale 1ns/1ps --top-module power_tb -Mdir $out/obj -o power_tb \
  "-DFDMD_CASES=\"$bench_root/tests/cases/\"" \
  $out/cells/cells.v $srams $out/fdmd.v $bench_root/tb/fdmd_tb.sv tests/signoff/power_tb.sv > $out/build.log 2>&1 \
  || { echo "check-power: FAIL Verilator build, see $out/build.log"; exit 1; }
for run in idle workload; do
  window=$([ $run = idle ] && echo $idle_window || echo $load_window)
  set -- $window
  for stop in $1 $2; do
    $out/obj/power_tb +test=$run +saif=$out/${run}_$stop.saif +stop=$stop +period_ns=$period > $out/sim_${run}_$stop.log 2>&1 &
  done
done
wait
for run in idle workload; do
  window=$([ $run = idle ] && echo $idle_window || echo $load_window)
  set -- $window
  for stop in $1 $2; do
    grep "^power" $out/sim_${run}_$stop.log
    if ! grep -q "^power: stopped at epoch cycle $stop, .* bench errors so far 0$" $out/sim_${run}_$stop.log; then
      echo "check-power: FAIL the $run run did not reach epoch cycle $stop cleanly, see $out/sim_${run}_$stop.log"
      exit 1
    fi
  done
  python3 tests/signoff/saif_window.py $out/${run}_$1.saif $out/${run}_$2.saif $out/$run.saif power_tb/bench/dut \
    || { echo "check-power: FAIL no window of activity for the $run run"; exit 1; }
done

# POWER
# A bad input may name another run's activity as the idle one.
idle_run=${POWER_IDLE_RUN:-idle}
for run in idle workload; do
  saif=$out/$([ $run = idle ] && echo $idle_run || echo $run).saif
  env $design POWER_RUN=$run POWER_SAIF=$saif openroad -no_init -exit -threads 2 tests/signoff/power.tcl \
    > $out/power_$run.log 2>&1 &
done
wait
declare -A cells
for run in idle workload; do
  line=$(grep "^power $run:" $out/power_$run.log)
  cells[$run]=$(sed -n 's/^power [a-z]*: standard cells \([0-9.]*\) mW.*/\1/p' <<< "$line")
  if [ -z "${cells[$run]}" ]; then
    echo "check-power: FAIL no power figure for the $run run, see $out/power_$run.log"
    grep -m3 -E "^Error|ERROR" $out/power_$run.log
    exit 1
  fi
  echo "$line"
  grep -E "^(saif|unannotated) " $out/power_$run.log
done

ratio=$(awk -v i=${cells[idle]} -v w=${cells[workload]} 'BEGIN { if (w > 0) printf "%.4f", i / w; else print "none" }')
if [ "$ratio" = none ]; then
  echo "check-power: FAIL sustained-load power is zero"
  exit 1
fi
verdict=$(awk -v r=$ratio -v l=$limit 'BEGIN { print (r <= l) ? "PASS" : "FAIL" }')
percent=$(awk -v r=$ratio 'BEGIN { printf "%.1f", 100 * r }')
echo "check-power: $verdict idle ${cells[idle]} mW is $percent% of sustained load ${cells[workload]} mW (limit 15%), standard cells at the typical corner, $source_name ($basis)"
[ $verdict = PASS ]
