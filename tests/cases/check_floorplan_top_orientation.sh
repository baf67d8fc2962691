#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# the top's placed partitions with the south-west lane left unmirrored, and
# views that give only the partitions' outlines and clock pins
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
output=$(LEVEL=ecc_top BUILD="$work" PARTITION_VIEWS=tests/cases/top_views \
  scripts/check_floorplan_top.py --def tests/cases/top_turned_lane.def 2>&1)
status=$?
echo "$output" | grep '^FAIL partitions'
if [ "$status" -ne 0 ] && echo "$output" | grep -q 'u_lane1: FS expected, N found'; then
  echo "PASS: the top floorplan check refuses a south-west lane that is not mirrored"
  exit 0
fi
echo "FAIL: the top floorplan check accepted the unmirrored lane (status $status)"
echo "$output"
exit 1
