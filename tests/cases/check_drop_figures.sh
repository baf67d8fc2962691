#!/usr/bin/env bash
set -u
root=$(cd "$(dirname "$0")/../.." && pwd)

# a lane report whose ir check failed on VDD and gives no VSS figure, and a
# frame unit report of an older layout
work=$(mktemp -d)
trap 'rm -rf "$work"' EXIT
cd "$work"
mkdir -p build/ecc_lane build/ecc_frame build/signoff/ecc_lane build/signoff/ecc_frame
echo "DESIGN ecc_lane ;" > build/ecc_lane/finish.def
echo "DESIGN ecc_frame ;" > build/ecc_frame/finish.def
python3 - <<'PYTHON'
import hashlib
import json

lane = hashlib.sha256(open("build/ecc_lane/finish.def", "rb").read()).hexdigest()
ir = {"status": "fail", "items": [{"name": "drop/VDD", "status": "fail",
                                   "text": "0.71 % (at most 0.6), 4.97 mV at u_flag0.u_ram (20.0, 60.0)"}]}
json.dump({"verdict": "FAIL", "inputs": {"build/ecc_lane/finish.def": lane}, "checks": {"ir": ir}},
          open("build/signoff/ecc_lane/report.json", "w"))
ir = {"status": "pass", "items": [{"name": f"drop/{rail}", "status": "pass", "text": "0.25 % (at most 0.6)"}
                                  for rail in ("VDD", "VSS")]}
json.dump({"verdict": "PASS", "inputs": {"build/ecc_frame/finish.def": "0" * 64}, "checks": {"ir": ir}},
          open("build/signoff/ecc_frame/report.json", "w"))
PYTHON
output=$(python3 "$root/scripts/drop_figures.py" build/signoff/ecc_lane/report.json build/signoff/ecc_frame/report.json 2>&1)
status=$?
echo "$output"
if [ "$status" -ne 0 ] && echo "$output" | grep -q '^FAIL drop ecc_lane VDD: 0.71 %' \
    && echo "$output" | grep -q '^FAIL drop ecc_lane VSS: no drop/VSS figure' \
    && echo "$output" | grep -q '^FAIL drop ecc_frame: .* was not run on the current build/ecc_frame/finish.def'; then
  echo "PASS: the drop figures refuse a failed rail, a missing figure and a report of another layout"
  exit 0
fi
echo "FAIL: the drop figures accepted a bad report (status $status)"
exit 1
