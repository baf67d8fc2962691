#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# a copy of the lane settings with the north flag memory turned back to R0
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
sed 's/^\(  u_flag0\.\* \)MY /\1R0 /' flow/ecc_lane.tcl > "$work/ecc_lane.tcl"
if ! grep -q '^  u_flag0\.\* R0 ' "$work/ecc_lane.tcl"; then
  echo "FAIL: the lane settings have no MY flag memory to turn"
  exit 1
fi

# the check must refuse it, naming the orientation
output=$(LEVEL=ecc_lane BUILD="${BUILD:-build/ecc_lane}" scripts/check_floorplan.py --settings "$work/ecc_lane.tcl" 2>&1)
status=$?
echo "$output" | grep '^FAIL macros'
if [ "$status" -ne 0 ] && echo "$output" | grep -q 'u_flag0\.\*: R0 turns the pins of fakeram7_64x256 away from the east'; then
  echo "PASS: the floorplan check refuses a flag memory whose pins face west"
  exit 0
fi
echo "FAIL: the floorplan check accepted the turned flag memory (status $status)"
echo "$output"
exit 1
