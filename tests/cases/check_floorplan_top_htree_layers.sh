#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# the top's partitions as planned and an H-tree trunk between two buffers,
# which runs on M7 and then on M5 down the channel, with M2 only at its pins
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
output=$(LEVEL=ecc_top BUILD="$work" scripts/check_floorplan_top.py --finished tests/cases/top_htree_on_m5.def 2>&1)
status=$?
echo "$output" | grep '^FAIL H-tree'
if [ "$status" -ne 0 ] && echo "$output" | grep -q 'net htree_west_trunk on M5 at (92.448, 101.656) to (92.448, 150.000)' \
    && ! echo "$output" | grep -q 'htree_west_trunk on M2'; then
  echo "PASS: the top floorplan check refuses an H-tree wire below its layers away from its pins"
  exit 0
fi
echo "FAIL: the top floorplan check accepted an H-tree wire on M5, or refused its via stacks (status $status)"
echo "$output"
exit 1
