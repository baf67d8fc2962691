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

# the VDD pin's M8 end at the west edge, 0.04 um wide and as tall as its strap is wide, widened in place
# with its strap, which must pass, and moved 0.54 um north, which must fail
sed -e 's/NEW M8 800 + SHAPE STRIPE ( 0 5400 ) ( 21600 5400 )/NEW M8 1200 + SHAPE STRIPE ( 0 5400 ) ( 21600 5400 )/' \
    -e 's/LAYER M8 ( -5400 -5800 ) ( -5360 -5000 )/LAYER M8 ( -5400 -6000 ) ( -5360 -4800 )/' \
    "$reference" > "$work/edge_widened.def"
output=$(scripts/grade_floorplan.py "$reference" "$work/edge_widened.def" 2>&1)
status=$?
if [ "$status" -ne 0 ] || ! echo "$output" | grep -q '^INFO widths supply pins: changed on 1 shapes, such as VDD on M8'; then
  echo "FAIL: the grade floorplan check refused a supply pin's strap end widened in place (status $status)"
  echo "$output"
  exit 1
fi
sed -e 's/LAYER M8 ( -5400 -5800 ) ( -5360 -5000 )/LAYER M8 ( -5400 -5260 ) ( -5360 -4460 )/' \
    "$reference" > "$work/edge_moved.def"
output=$(scripts/grade_floorplan.py "$reference" "$work/edge_moved.def" 2>&1)
status=$?
if [ "$status" -ne 1 ] || ! echo "$output" | grep -q '^FAIL pins: .*VDD: port 0 has 1 shapes only in reference and 1 only in layout'; then
  echo "FAIL: the grade floorplan check accepted a supply pin's strap end moved (status $status)"
  echo "$output"
  exit 1
fi

# the VDD strap on M8 moved 2.7 um north, its pin end with it, which must pass with --free M8 and fail
# without it; with it, the VDD strap on M9 moved must still fail
sed -e 's/NEW M8 800 + SHAPE STRIPE ( 0 5400 ) ( 21600 5400 )/NEW M8 800 + SHAPE STRIPE ( 0 8100 ) ( 21600 8100 )/' \
    -e 's/LAYER M8 ( -5400 -5800 ) ( -5360 -5000 )/LAYER M8 ( -5400 -3100 ) ( -5360 -2300 )/' \
    "$reference" > "$work/free.def"
output=$(scripts/grade_floorplan.py --free M8 "$reference" "$work/free.def" 2>&1)
status=$?
if [ "$status" -ne 0 ] || ! echo "$output" | grep -q '^INFO straps M8, not compared: .* 2 in one only' \
    || ! echo "$output" | grep -q '^INFO supply pins on M8, not compared: VDD 2 shapes'; then
  echo "FAIL: the grade floorplan check compared M8 with --free M8 (status $status)"
  echo "$output"
  exit 1
fi
output=$(scripts/grade_floorplan.py "$reference" "$work/free.def" 2>&1)
status=$?
if [ "$status" -ne 1 ] || ! echo "$output" | grep -q '^FAIL straps M8'; then
  echo "FAIL: the grade floorplan check took a moved M8 strap without --free M8 (status $status)"
  echo "$output"
  exit 1
fi
sed -e 's/+ ROUTED M9 1600 + SHAPE STRIPE ( 5400 0 ) ( 5400 21600 )/+ ROUTED M9 1600 + SHAPE STRIPE ( 5940 0 ) ( 5940 21600 )/' \
    "$work/free.def" > "$work/free_m9.def"
output=$(scripts/grade_floorplan.py --free M8 "$reference" "$work/free_m9.def" 2>&1)
status=$?
if [ "$status" -ne 1 ] || ! echo "$output" | grep -q '^FAIL straps M9'; then
  echo "FAIL: the grade floorplan check took a moved M9 strap with --free M8 (status $status)"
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
echo "PASS: the grade floorplan check refuses a moved pin, memory and strap end, an M9 strap moved and a layout cut short, takes straps and strap ends widened in place, and leaves M8 straps uncompared only when told"
exit 0
