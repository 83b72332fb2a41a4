#!/bin/bash
set -o pipefail
out=${SCAN_OUT:-${CHECKS_OUT:-build/checks}/scan}
mkdir -p $out
rm -f $out/fdmd.v $out/chains.txt $out/sim.log

if [ -n "$SCAN_ODB" ]; then
  odb=$SCAN_ODB
elif [ -f build/pnr/6_final.odb ]; then
  odb=build/pnr/6_final.odb
else
  odb=build/pnr/3_place.odb
fi
rules=${RULES:-build/rules/rules.tcl}
for file in $odb $rules; do
  [ -f $file ] || { echo "check-scan: FAIL missing input $file"; exit 1; }
done

# NETLIST AND CHAINS
RULES=$rules SCAN_ODB=$odb SCAN_OUT=$out openroad -no_init -exit -threads 1 tests/signoff/scan_netlist.tcl \
  > $out/netlist.log 2>&1 || { echo "check-scan: FAIL netlist from $odb, see $out/netlist.log"; exit 1; }
grep "^scan" $out/netlist.log
read -r _ flops stitched < <(grep "^flops" $out/chains.txt)
lengths=()
problems=""
while read -r chain length status; do
  [ "$chain" = flops ] && continue
  lengths[$chain]=$length
  [ "$status" = closed ] || problems="$problems chain $chain $status,"
done < $out/chains.txt
[ ${#lengths[@]} -eq 8 ] || problems="$problems ${#lengths[@]} chains instead of 8,"
[ "$flops" = "$stitched" ] || problems="$problems $((flops - stitched)) of $flops scan flops on no chain,"

# SIMULATION
tests/signoff/cell_models.sh $out/cells || { echo "check-scan: FAIL cell models, see $out/cells/cells.log"; exit 1; }
srams=$(tests/signoff/sram_models.sh $out/fdmd.v) || { echo "check-scan: FAIL SRAM models"; exit 1; }
verilator --binary --timing -j 4 --build-jobs 4 -Wno-fatal -Wno-lint -Wno-style -DFUNCTIONAL \
  --x-initial unique --top-module scan_tb -Mdir $out/obj -o scan_tb \
  $out/cells/cells.v $srams $out/fdmd.v tests/signoff/scan_tb.sv > $out/build.log 2>&1 \
  || { echo "check-scan: FAIL Verilator build, see $out/build.log"; exit 1; }
plusargs=""
for chain in "${!lengths[@]}"; do
  plusargs="$plusargs +length$chain=${lengths[$chain]}"
done
$out/obj/scan_tb $plusargs > $out/sim.log 2>&1
grep "^scan" $out/sim.log

if [ -n "$problems" ]; then
  echo "check-scan: FAIL${problems%,} in $odb"
  exit 1
fi
if ! grep -q "^SCAN PASS" $out/sim.log; then
  echo "check-scan: FAIL $(grep -c '^scan .*: FAIL' $out/sim.log) chain results wrong (lengths ${lengths[*]}), see $out/sim.log"
  exit 1
fi
echo "check-scan: PASS 8 chains shift on their own clocks, lengths ${lengths[*]} (chain 7 on ctl_clk), $stitched of $flops scan flops, $odb"
