#!/usr/bin/env bash
set -u
cd "$(dirname "$0")/../.."

work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
reference=tests/cases/grade_floorplan_small.def

# the same floorplan with the VDD strap and pin on M9 widened in place, which must pass
sed -e 's/+ ROUTED M9 1600 + SHAPE STRIPE ( 5400 0 )/+ ROUTED M9 2400 + SHAPE STRIPE ( 5400 0 )/' \
    -e '/- VDD + NET VDD/,/FIXED/s/LAYER M9 ( -800 -10800 ) ( 800 10800 )/LAYER M9 ( -1200 -10800 ) ( 1200 10800 )/' \
    "$reference" > "$work/widened.def"
output=$(scripts/grade_floorplan.py "$reference" "$work/widened.def" 2>&1)
status=$?
if [ "$status" -ne 0 ] || ! echo "$output" | grep -q '^INFO widths M9: .*changed on 1 of 2 centre lines' \
    || ! echo "$output" | grep -q '^INFO widths supply pins: changed on 1 shapes'; then
  echo "FAIL: the grade floorplan check refused straps widened in place (status $status)"
  echo "$output"
  exit 1
fi

# data_in[1] moved below data_in[0] on the east edge and the memory moved 0.54 um east
sed -e 's/+ PLACED ( 21558 6204 ) N ;/+ PLACED ( 21558 5820 ) N ;/' \
    -e 's/- u_mem fakeram7_64x28 + FIXED ( 7020 4320 ) MY/- u_mem fakeram7_64x28 + FIXED ( 7560 4320 ) MY/' \
    "$reference" > "$work/moved.def"
if cmp -s "$reference" "$work/moved.def"; then
  echo "FAIL: the fixture has no pin or memory to move"
  exit 1
fi
output=$(scripts/grade_floorplan.py "$reference" "$work/moved.def" 2>&1)
status=$?
echo "$output" | grep '^FAIL'
if [ "$status" -ne 1 ] || ! echo "$output" | grep -q 'data_in\[1\]: port 0 at (21.558, 6.204) N in reference, (21.558, 5.820) N in layout' \
    || ! echo "$output" | grep -q 'u_mem (fakeram7_64x28): FIXED (7.020, 4.320) MY in reference, FIXED (7.560, 4.320) MY in layout' \
    || ! echo "$output" | grep -q '^FAIL pin order: .*east edge' \
    || ! echo "$output" | grep -q '^FAIL grade floorplan ecc_small: blocks, pins, pin order differ'; then
  echo "FAIL: the grade floorplan check accepted a moved pin and memory (status $status)"
  echo "$output"
  exit 1
fi

# a layout cut short is unreadable
head -n -3 "$reference" > "$work/cut.def"
output=$(scripts/grade_floorplan.py "$reference" "$work/cut.def" 2>&1)
status=$?
if [ "$status" -ne 2 ] || ! echo "$output" | grep -q '^FAIL grade floorplan .*unreadable'; then
  echo "FAIL: the grade floorplan check read a layout cut short (status $status)"
  echo "$output"
  exit 1
fi
echo "PASS: the grade floorplan check refuses a moved pin and memory and a layout cut short, and takes straps widened in place"
exit 0
