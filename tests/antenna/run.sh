#!/bin/sh
# Strict antenna script on known report databases

set -e
cd "$(dirname "$0")/../.."
work=${ANTENNA_TEST_BUILD:-build/antenna-test}
mkdir -p "$work"

# write a report with one item of the given rule and ratio
report() {
  name=$1 rule=$2 ratio=$3
  cat > "$work/$name.lyrdb" <<XML
<?xml version="1.0" encoding="utf-8"?>
<report-database>
 <categories>
  <category><name>Ant.b_Metal4</name><description>7.1 Ant.b_Metal4: Max. ratio of cumulative Metal4 area to connected Gate area (without protection diode) = 200.0.</description></category>
  <category><name>Ant.h</name><description>7.1. Ant.h: dantenna in NWell not allowed.</description></category>
 </categories>
 <cells><cell><name>ppi_top</name></cell></cells>
 <items>
  <item><category>'$rule'</category><cell>ppi_top</cell><values>
   <value>polygon: (0,0;0,1;1,1;1,0)</value><value>[#sum_m1_m3] float: 150.0</value><value>[#sum_m1_m4] float: $ratio</value>
  </values></item>
 </items>
</report-database>
XML
}

# expect the given verdict from one report
failed=0
expect() {
  verdict=$1 name=$2
  if python3 scripts/strict_antenna.py --report "$work/$name.lyrdb" > "$work/$name.log" 2>&1; then got=PASS; else got=FAIL; fi
  if [ "$got" = "$verdict" ]; then
    echo "antenna test: $name gives $got as expected"
  else
    echo "FAIL antenna test: $name gives $got, expected $verdict"; sed 's/^/  /' "$work/$name.log"; failed=1
  fi
}

report within Ant.b_Metal4 212.9
expect PASS within
report over Ant.b_Metal4 250.0
expect FAIL over
report diode Ant.h 0
expect FAIL diode
report unnamed Ant.b_Metal9 100.0
expect FAIL unnamed
sed 's/float: 212.9/float: n\/a/' "$work/within.lyrdb" > "$work/unparsed.lyrdb"
expect FAIL unparsed
head -c 300 "$work/within.lyrdb" > "$work/truncated.lyrdb"
expect FAIL truncated
rm -f "$work/missing.lyrdb"
expect FAIL missing

# expect a kit deck without the edited lines to stop the run
mkdir -p "$work/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks"
echo "script_dir = '.'" > "$work/kit/ihp-sg13g2/libs.tech/klayout/tech/drc/rule_decks/antenna.drc"
: > "$work/empty.gds"
if PDK_ROOT=$PWD/$work/kit python3 scripts/strict_antenna.py "$work/empty.gds" --top ppi_top --work "$work/deck" \
    > "$work/deck.log" 2>&1; then
  echo "FAIL antenna test: a changed kit deck passes"; failed=1
else
  echo "antenna test: a changed kit deck fails as expected"
fi

if [ $failed -eq 0 ]; then echo "PASS antenna test: 7 reports and a changed deck judged as expected"; else echo "FAIL antenna test"; exit 1; fi
