#!/bin/bash
set -o pipefail
out=${XPROP_OUT:-${CHECKS_OUT:-build/checks}/xprop}
source=${XPROP_NETLIST:-build/synth/fdmd.v}
mkdir -p $out
rm -f $out/sim.log $out/xprop.vvp
[ -f $source ] || { echo "check-xprop: FAIL missing netlist $source"; exit 1; }
cp $source $out/fdmd.v

tests/signoff/cell_models.sh $out/cells || { echo "check-xprop: FAIL cell models, see $out/cells/cells.log"; exit 1; }
srams=$(tests/signoff/sram_models.sh $out/fdmd.v) || { echo "check-xprop: FAIL SRAM models"; exit 1; }
iverilog -g2012 -DFUNCTIONAL -s xprop_tb -o $out/xprop.vvp $out/cells/cells.v $srams $out/fdmd.v \
  tests/signoff/xprop_tb.sv > $out/build.log 2>&1 || { echo "check-xprop: FAIL Icarus build, see $out/build.log"; exit 1; }
timeout 1800 vvp -n $out/xprop.vvp > $out/sim.log 2>&1
status=$?
grep "^xprop" $out/sim.log
summary=$(grep "^xprop: [0-9]* core edges" $out/sim.log | sed 's/^xprop: //')
if [ $status -ne 0 ] || [ -z "$summary" ]; then
  echo "check-xprop: FAIL simulation ended without a result (exit $status), see $out/sim.log"
  exit 1
fi
if ! grep -q "^XPROP PASS" $out/sim.log; then
  echo "check-xprop: FAIL $summary, $source"
  exit 1
fi
echo "check-xprop: PASS $summary, $source"
