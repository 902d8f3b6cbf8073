#!/bin/sh
# Port register skew after the ECO: flow/port_skew.tcl drives late port
# leaves from one level higher up the tree, flow/eco_route.sh routes the
# changed clock nets, and a repair pass of flow/eco.tcl follows if hold at FF
# is then under the level's hold margin, the margin that the ECO's passes
# repair to. Leaves eco.odb as it is when no leaf is late.
#
# A moved leaf clocks its registers earlier, which takes hold from the paths
# that end there, and the flow's timing with both corners in one session can
# read a few picoseconds more hold than the flat netlist timed at FF alone, so
# a hold that is only positive is not enough.
# Usage: flow/eco_skew.sh OPENROAD  (the level's variables in the environment)
openroad=$1
build=$BUILD_DIR

# Keep the ECO's result as the skew step's input
mv "$build/eco.odb" "$build/eco_unskewed.odb" || exit 1
mv "$build/eco.spef" "$build/eco_unskewed.spef" || exit 1
ECO_ACCESS_INPUT=$build/eco_unskewed.odb $openroad -python -no_init -threads 1 flow/eco_access.py || exit 1
SKEW_INPUT=eco_unskewed $openroad -no_init -exit flow/port_skew.tcl
status=$?
if [ $status -eq 3 ]; then
  echo "Skew: no late port leaf"
  mv "$build/eco_unskewed.odb" "$build/eco.odb" || exit 1
  mv "$build/eco_unskewed.spef" "$build/eco.spef" || exit 1
  exit 0
fi
if [ $status -ne 0 ]; then
  exit 1
fi
flow/eco_route.sh "$openroad" || exit 1
cp "$build/eco_summary.txt" "$build/eco_summary_skew.txt"
hold=$(awk '$1 == "hold_after_ps" { print $2 }' "$build/eco_summary.txt")
if [ -z "$hold" ]; then
  echo "Skew: eco_summary.txt gives no hold_after_ps" >&2
  exit 1
fi
margin=$(awk '$1 == "hold_margin" { value = $2 } END { print value }' $SETTINGS)
if [ -z "$margin" ]; then
  echo "Skew: the settings give no hold_margin" >&2
  exit 1
fi
if awk -v hold="$hold" -v margin="$margin" 'BEGIN { exit !(hold >= margin) }'; then
  echo "Skew: hold at FF $hold ps, at least the margin of $margin ps, done"
  exit 0
fi

# Repair the hold that the moved leaves cost, as the ECO's passes do
echo "Skew: hold at FF $hold ps, under the margin of $margin ps, repair pass"
mv "$build/eco.odb" "$build/eco_skewed.odb" || exit 1
mv "$build/eco.spef" "$build/eco_skewed.spef" || exit 1
ECO_ACCESS_INPUT=$build/eco_skewed.odb $openroad -python -no_init -threads 1 flow/eco_access.py || exit 1
ECO_INPUT=eco_skewed ECO_PASS=skew $openroad -no_init -exit flow/eco.tcl || exit 1
flow/eco_route.sh "$openroad" || exit 1
cp "$build/eco_summary.txt" "$build/eco_summary_skew_repair.txt"
echo "Skew: hold at FF $(awk '$1 == "hold_after_ps" { print $2 }' "$build/eco_summary.txt") ps after the repair pass"
