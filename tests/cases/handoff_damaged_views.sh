#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

# stand-ins for every view, then the lane's TT Liberty emptied and the top's
# shift constraints removed
folder=$1
shift
empty=$folder/ecc_lane/ecc_lane_tt.lib
missing=$folder/ecc_top/ecc_top_shift.sdc
rm -rf "$folder"
for file in "$@"; do
  mkdir -p "$(dirname "$file")"
  echo "stand-in" > "$file"
done
if [ ! -f "$empty" ] || [ ! -f "$missing" ]; then
  echo "FAIL: the view list no longer holds $empty and $missing"
  exit 1
fi
: > "$empty"
rm "$missing"

# the manifest step must refuse them, naming both, and write no manifest
output=$(python3 scripts/handoff_manifest.py --output "$folder/manifest.txt" "$@" 2>&1)
status=$?
echo "$output" | grep '^FAIL'
if [ "$status" -ne 0 ] && [ ! -e "$folder/manifest.txt" ] \
  && echo "$output" | grep -qF "$empty is empty" && echo "$output" | grep -qF "$missing is missing"; then
  echo "PASS: the hand-off refuses an empty and a missing view"
  exit 0
fi
echo "FAIL: the hand-off accepted the damaged views (status $status)"
echo "$output"
exit 1
