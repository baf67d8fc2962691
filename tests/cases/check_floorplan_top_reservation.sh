#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# the top's partitions as planned, with a VSS strap on M6 across the north-west
# lane and a signal wire on M6 across the frame unit, both between two stripes
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
output=$(LEVEL=ecc_top BUILD="$work" scripts/check_floorplan_top.py --finished tests/cases/top_m6_over_lane.def 2>&1)
status=$?
echo "$output" | grep '^FAIL M6 of the top'
if [ "$status" -ne 0 ] && echo "$output" | grep -q 'VSS on M6 at y 147.816 to 148.104 over u_lane0' \
    && echo "$output" | grep -q 'crossing on M6 at y 59.984 to 60.016 over u_frame'; then
  echo "PASS: the top floorplan check refuses M6 metal over a partition outside its stripes"
  exit 0
fi
echo "FAIL: the top floorplan check accepted M6 metal between the stripes (status $status)"
echo "$output"
exit 1
