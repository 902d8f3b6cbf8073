#!/bin/sh
# ECO on the routed level, in passes. Each pass lists the nets that need
# their wires taken up for pin access (flow/eco_access.py), repairs slew,
# capacitance and hold on the extracted wires (flow/eco.tcl), and routes the
# touched nets in sessions of their own (flow/eco_route.sh), which writes
# eco.odb, eco.spef and eco_summary.txt.
#
# The repair times its new buffers' wires by estimate, and the nets beside
# them are routed again too, so a pass can end with hold short by a few
# picoseconds where the routed wires came out faster than before (release
# run 5 at 900 MHz: +20.0 ps repaired, -1.4 ps routed). A further pass then
# repairs the routed ECO in the same way, up to three passes; a hold miss
# after the third is left for sign-off to report.
# Usage: flow/eco_stage.sh OPENROAD  (the level's variables in the environment)
openroad=$1
build=$BUILD_DIR
EXTRACT_STAGE=route $openroad -no_init -exit flow/extract.tcl || exit 1
input=route
pass=1
while :; do
  echo "ECO pass $pass on $input.odb"
  ECO_ACCESS_INPUT=$build/$input.odb $openroad -python -no_init -threads 1 flow/eco_access.py || exit 1
  ECO_INPUT=$input ECO_PASS=$pass $openroad -no_init -exit flow/eco.tcl || exit 1
  flow/eco_route.sh "$openroad" || exit 1
  cp "$build/eco_summary.txt" "$build/eco_summary_pass$pass.txt"
  hold=$(awk '$1 == "hold_after_ps" { print $2 }' "$build/eco_summary.txt")
  if [ -z "$hold" ]; then
    echo "ECO: eco_summary.txt gives no hold_after_ps" >&2
    exit 1
  fi
  if awk -v hold="$hold" 'BEGIN { exit !(hold > 0) }'; then
    echo "ECO pass $pass: hold at FF $hold ps, done"
    exit 0
  fi
  if [ $pass -ge 3 ]; then
    echo "ECO pass $pass: hold at FF $hold ps after the last pass"
    exit 0
  fi
  echo "ECO pass $pass: hold at FF $hold ps, another pass"
  mv "$build/eco.odb" "$build/eco_pass$pass.odb"
  mv "$build/eco.spef" "$build/eco_pass$pass.spef"
  input=eco_pass$pass
  pass=$((pass + 1))
done
