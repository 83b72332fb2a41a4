#!/bin/bash
run=tests/signoff/run.sh
export RULES=${RULES:-build/rules/rules.tcl}
status=0
source_odb=${BAD_SOURCE_ODB:-build/pnr/6_final.odb}
source_spares=${BAD_SOURCE_SPARES:-build/pnr/6_final_spares.csv}
xprop_source=${XPROP_SOURCE:-build/synth/fdmd.v}
mkdir -p build/checks/rules build/checks/skew build/checks/xprop_bad

# RULES
rules_source=$source_odb
if [ ! -f $rules_source ]; then
  echo "check-rules: FAIL no bad inputs, since there is no routed database $rules_source"
  status=1
elif SOURCE_ODB=$rules_source openroad -no_init -exit -threads 1 tests/signoff/rules_bad_inputs.tcl \
     > build/checks/rules/bad_inputs.log 2>&1; then
  for case in track padding trunk mixed; do
    RULES_ODB=build/checks/rules/bad_$case.odb \
      $run --bad $case check-rules 1800 openroad -no_init -exit -threads 1 tests/signoff/check_rules.tcl || status=1
  done
else
  echo "check-rules: FAIL no bad inputs made from $rules_source, see build/checks/rules/bad_inputs.log"
  status=1
fi

# SPARES
# The final stage must stop on a spare that moved since placement.
mkdir -p build/checks/spares_bad
if [ -f $source_odb ] && SOURCE_ODB=$source_odb BAD_ODB=build/checks/spares_bad/5_eco.odb \
     openroad -no_init -exit -threads 1 tests/flow/spare_moved.tcl > build/checks/spares_bad/bad_input.log 2>&1; then
  if THREADS=1 PNR_DIR=build/checks/spares_bad SPARES_START=$source_spares \
       openroad -no_init -exit -threads 1 flow/finish.tcl > build/checks/spares_bad/finish.log 2>&1; then
    echo "finish: FAIL passed bad input spare-moved"
    status=1
  elif grep -q "^finish: spare changed" build/checks/spares_bad/finish.log; then
    echo "finish on bad input spare-moved failed as it must: $(grep -m1 '^finish: spare changed' build/checks/spares_bad/finish.log)"
  else
    echo "finish: FAIL on bad input spare-moved without naming the spare, see build/checks/spares_bad/finish.log"
    status=1
  fi
else
  echo "finish: FAIL no bad input made from $source_odb"
  status=1
fi

# SKEW
# The clock pin of one register gets sixteen more buffers ahead of it.
skew_source=${SKEW_SOURCE_ODB:-$(ls $source_odb build/pnr/4_cts.odb 2>/dev/null | head -1)}
if [ -n "$skew_source" ] && SOURCE_ODB=$skew_source BAD_ODB=build/checks/skew/bad_skew.odb \
     openroad -no_init -exit -threads 1 tests/signoff/skew_bad_input.tcl > build/checks/skew/bad_input.log 2>&1; then
  SKEW_ODB=build/checks/skew/bad_skew.odb $run --bad delayed-sink check-skew 1800 tests/signoff/check_skew.sh || status=1
else
  echo "check-skew: FAIL no bad input, since there is no database with a clock tree to make it from"
  status=1
fi

# POWER
# The workload's activity stands in for the idle run's.
POWER_IDLE_RUN=workload POWER_OUT=build/checks/power_bad \
  $run --bad busy-idle check-power 5400 tests/signoff/check_power.sh || status=1

# SCAN
# The scan input of flop 401 of chain 3 is cut.
SCAN_CUT=3:400 SCAN_OUT=build/checks/scan_bad $run --bad cut-chain check-scan 3600 tests/signoff/check_scan.sh || status=1

# A spare flop is clocked, so it counts as a scan flop on no chain.
SCAN_SPARE_CLOCKED=1 SCAN_OUT=build/checks/scan_spare_bad $run --bad clocked-spare check-scan 3600 tests/signoff/check_scan.sh || status=1

# UNKNOWNS
# The flop that drives axil_bvalid loses its D input.
if python3 tests/signoff/xprop_cut.py $xprop_source build/checks/xprop_bad/fdmd_cut.v axil_bvalid; then
  XPROP_NETLIST=build/checks/xprop_bad/fdmd_cut.v XPROP_OUT=build/checks/xprop_bad \
    $run --bad cut-bvalid check-xprop 1800 tests/signoff/check_xprop.sh || status=1
else
  echo "check-xprop: FAIL no bad input made from $xprop_source"
  status=1
fi
# ANTENNAS
# One gate whose poly joins a Metal1 plate of 400 um2, with no diode.
mkdir -p build/checks/antenna_bad
if klayout -b -r tests/signoff/antenna_bad_input.py -rd topcell=fdmd -rd gds=build/checks/antenna_bad/plate.gds \
     > build/checks/antenna_bad/bad_input.log 2>&1; then
  ANTENNA_GDS=build/checks/antenna_bad/plate.gds ANTENNA_OUT=build/checks/antenna_bad \
    $run --bad metal-plate check-antenna 600 tests/signoff/check_antenna.sh || status=1
else
  echo "check-antenna: FAIL no bad input made, see build/checks/antenna_bad/bad_input.log"
  status=1
fi
exit $status
