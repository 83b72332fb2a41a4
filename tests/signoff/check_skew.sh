#!/bin/bash
set -o pipefail
limit_ns=0.6
out=${CHECKS_OUT:-build/checks}/skew
mkdir -p $out

if [ -n "$SKEW_ODB" ]; then
  odb=$SKEW_ODB
elif [ -f build/pnr/6_final.odb ]; then
  odb=build/pnr/6_final.odb
elif [ -f build/pnr/4_cts.odb ]; then
  odb=build/pnr/4_cts.odb
else
  echo "check-skew: FAIL no clock tree yet (neither build/pnr/6_final.odb nor build/pnr/4_cts.odb exists)"
  exit 1
fi

for corner in slow fast; do
  SKEW_CORNER=$corner SKEW_ODB=$odb openroad -no_init -exit -threads 2 tests/signoff/check_skew.tcl \
    > $out/$corner.log 2>&1 &
done
wait

verdict=PASS
summary=""
for corner in slow fast; do
  grep "^skew $corner" $out/$corner.log
  line=$(grep "^skew $corner core_clk:" $out/$corner.log)
  width=$(sed -n 's/^skew [a-z]* core_clk: \([0-9.]*\) ns .*/\1/p' <<< "$line")
  if [ -z "$width" ]; then
    echo "check-skew: FAIL the $corner corner gave no core_clk figure, see $out/$corner.log"
    grep -m3 -E "^Error|ERROR" $out/$corner.log
    exit 1
  fi
  ctl=$(sed -n 's/^skew [a-z]* ctl_clk: \([0-9.]*\) ns .*/\1/p' $out/$corner.log)
  [ -n "$ctl" ] || { echo "check-skew: FAIL the $corner corner gave no ctl_clk figure, see $out/$corner.log"; exit 1; }
  if ! awk -v w="$width" -v l="$limit_ns" 'BEGIN { exit !(w <= l) }'; then
    verdict=FAIL
  fi
  flops=$(sed -n 's/^skew [a-z]* core_clk flops alone: \([0-9.]*\) ns .*/\1/p' $out/$corner.log)
  [ -n "$flops" ] || { echo "check-skew: FAIL the $corner corner gave no figure for the flops alone, see $out/$corner.log"; exit 1; }
  summary="$summary $corner $width ns (flops alone $flops ns, ctl_clk $ctl ns),"
done
echo "check-skew: $verdict core_clk spread${summary%,} against $limit_ns ns on $odb"
[ $verdict = PASS ]
