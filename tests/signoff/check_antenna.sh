#!/bin/bash
name=check-antenna
gds=${ANTENNA_GDS:-build/pnr/6_final.gds}
out=${ANTENNA_OUT:-${CHECKS_OUT:-build/checks}/antenna}
decks=$PDK_ROOT/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks
mkdir -p $out
out=$(realpath $out)
rm -f $out/antenna.lyrdb

if [ ! -f "$gds" ]; then
  echo "$name: FAIL no GDS at $gds"
  exit 1
fi
if [ ! -f $decks/antenna.drc ]; then
  echo "$name: FAIL no antenna deck in $decks"
  exit 1
fi

# STRICT DECK
# The kit's deck clears a gate of every metal rule once any diffusion joins its net on any layer.
# This copy counts a diode or driver only from the layer whose metal joins it to the gate, and then
# drops that layer's area, and it holds every gate to the limit without a diode.
sed -e 's/area(d) > 0.16 ? 1 : 0/0/; s/{ var =>/{ "d" => diode, var =>/; s/area(#{var})/area(d) > 0.16 ? 0 : &/' \
  -e "s|^ *script_dir = .*|script_dir = '$decks'|" $decks/antenna.drc > $out/strict.drc
edits=$(diff $decks/antenna.drc $out/strict.drc | grep -c '^>')
if [ "$edits" -ne 4 ] || ! grep -q "put('has_diode', 0)" $out/strict.drc || ! grep -q '{ "d" => diode, var =>' $out/strict.drc \
   || ! grep -q "area(d) > 0.16 ? 0 : area(#{var}) / area" $out/strict.drc; then
  echo "$name: FAIL the stricter deck did not take its edits ($edits lines changed), see $out/strict.drc"
  exit 1
fi

# The deck takes a relative report path from the GDS's folder, so every path is absolute.
klayout -b -r $out/strict.drc -rd input=$(realpath $gds) -rd topcell=${ANTENNA_TOP:-fdmd} -rd report=$out/antenna.lyrdb \
  -rd log=$out/deck.log -rd threads=${ANTENNA_THREADS:-4}
status=$?
if [ $status -ne 0 ] || [ ! -f $out/antenna.lyrdb ]; then
  echo "$name: FAIL the deck stopped (exit $status) without a report, see $out/deck.log"
  exit 1
fi
python3 tests/signoff/antenna_report.py $out/antenna.lyrdb $name
