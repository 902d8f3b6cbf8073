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
#
# Each pass times both corners in one session, so the port delays count from
# the register nearest the clock's mean arrival at both corners. Sign-off times
# each corner alone, from the register nearest the mean at that corner, which
# can give a port path less hold (release run 8 at 900 MHz: eq_valid into the
# feeder's queue at +18.8 ps with both corners and -0.6 ps at FF alone). A
# last pass therefore times FF alone, and repairs and routes as the others do
# only if it finds hold under the margin that the session of both corners did
# not (flow/eco.tcl, exit status 3 when it finds none).
# Usage: flow/eco_stage.sh OPENROAD  (the level's variables in the environment)
openroad=$1
build=$BUILD_DIR

port_pass() {
  cp "$build/eco.odb" "$build/eco_pass$pass.odb" || exit 1
  cp "$build/eco.spef" "$build/eco_pass$pass.spef" || exit 1
  input=eco_pass$pass
  pass=$((pass + 1))
  echo "ECO pass $pass on $input.odb, FF alone"
  ECO_ACCESS_INPUT=$build/$input.odb $openroad -python -no_init -threads 1 flow/eco_access.py || exit 1
  ECO_INPUT=$input ECO_PASS=$pass ECO_CORNERS=FF ECO_PREVIOUS_HOLD=$hold $openroad -no_init -exit flow/eco.tcl
  status=$?
  if [ $status -eq 3 ]; then
    echo "ECO pass $pass: no hold at FF alone beyond the passes before, done"
    exit 0
  fi
  if [ $status -ne 0 ]; then
    exit 1
  fi
  flow/eco_route.sh "$openroad" || exit 1
  cp "$build/eco_summary.txt" "$build/eco_summary_pass$pass.txt"
  echo "ECO pass $pass: hold at FF $(awk '$1 == "hold_after_ps" { print $2 }' "$build/eco_summary.txt") ps with both corners, done"
  exit 0
}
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
    echo "ECO pass $pass: hold at FF $hold ps"
    port_pass
  fi
  if [ $pass -ge 3 ]; then
    echo "ECO pass $pass: hold at FF $hold ps after the last pass"
    port_pass
  fi
  echo "ECO pass $pass: hold at FF $hold ps, another pass"
  mv "$build/eco.odb" "$build/eco_pass$pass.odb"
  mv "$build/eco.spef" "$build/eco_pass$pass.spef"
  input=eco_pass$pass
  pass=$((pass + 1))
done
