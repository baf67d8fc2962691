# Spurfowl-ECC

Spurfowl-ECC is the product-code BCH decoder of an enterprise NVMe SSD controller. It corrects frames of 256 x 256 bits whose rows and columns are words of one shortened three-error BCH code over GF(2^9), by alternating row and column passes, at 64 Gb/s sustained with 48 random errors a frame. It is built in ASAP7 for a 1.0 GHz core clock as two levels: four identical decoding lanes and a frame unit, each a hardened partition, under a top level that holds the AHB-Lite register file, the clock crossings, the frame sequencer, the crossbar between lanes and a scripted H-tree. The decoder holds 28 SRAMs.

<img src="runs/ecc_top_route_1.png" width="360" alt="routed top level, M6 and M7">

The routed top: frame unit in the spine, two mirrored lanes on each side, top logic at the north end (record `runs/ecc_top_route_1.rst`).

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the notes for chip integration are `doc/integration.rst`. Run records are in `runs/`, with their table in `runs/README.rst`.

## Status

The design is not signed off: no level has yet given SIGNOFF PASS, and the misses stand in `signoff/pending`. The RTL is frozen at commit 26e2153. Figures below are from the runs named, made on that RTL.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | flat setup +32.3 ps; lane +19.7 ps, frame unit +12.0 ps (sign-off), top +35.5 ps | ecc_top_flat_1, ecc_lane_route_1, ecc_frame_route_2, ecc_top_route_1 |
| hold at SS and FF, 10 ps hold uncertainty | flat +13.5 ps at SS, +6.6 ps at FF; lane +6.7, frame unit +7.9 (sign-off), top +7.6 ps at FF | same |
| decoder closes flat with extracted parasitics across both levels | met at SS and FF; 173 partition port buses, none outside its budget | ecc_top_flat_1 |
| port budgets: in_* 500 ps, out_* 450 ps, AHB-Lite 800 ps, budgets of the partitions | partition buses met flat; the top's sign-off passes its sdc and electrical checks, and its slack check misses hold into the output slice on the partitions' views | ecc_top_flat_1, ecc_top_signoff_1 |
| sustained workload at most 1,024 cycles a frame | 636.7 cycles on the RTL in both simulators; the workload passes on the lane's synthesized and final netlists from random starts | +test=workload, ecc_lane_route_1 |
| utilization 52% in a square lane | 52.1% routed, 87.48 um square | ecc_lane_route_1 |
| utilization 54% in a 2:1 frame unit | 54.7% routed, 98.28 x 196.56 um | ecc_frame_route_2 |
| plain channels at most 12 um | 11.88 and 11.988 um | ecc_top_route_1 |
| partition taps within 20 ps | 10.3 ps at SS | ecc_top_flat_1 |
| insertion at most 590 ps, skew 100 ps | 552.6 ps, 46.9 ps at SS (26.7 ps at FF), SRAM clock pins included | ecc_top_flat_1 |
| hold buffers under 10% of cell area per level | lane 1.5%, frame unit 4.6%, top 4.7% | route records |
| SLVT at most 28% of cells | lane 2.0%, frame unit under 0.1% (placed); top 0% synthesized | make check-cells |
| static IR drop 0.6% per partition, 1.4% at the top, per rail | lane 0.50%, frame unit 0.28% (sign-off); top 1.30% estimated at the planned density | ecc_lane_route_1, ecc_frame_route_2, ecc_top_grid_1 |
| full scan | 18 chains, every flip-flop on one, each pattern out after exactly its length | make check-scan |
| no control output unknown after reset | every level's RTL and the placed partition netlists | make check-xprop |
| mutants, coverage | 28 of 30 and 19 of 20 caught, and 30 of 30 and 19 of 20 on a second draw; 99.8% of lines, 98.8% of branches | sign-off mutants and coverage on the top |

Figures that rest on the fakeram timing and power views, which are abstract and typical only, are estimates.

## Open

- The top's whole sign-off (record ecc_top_signoff_1) passed 23 checks and failed rtl, structure, routing, drc, slack, levels and record; its hold misses come from the partitions' views, which carry no wires, and meet flat.
- The partitions' whole sign-off runs were made before the last fixes (records ecc_lane_route_1 and ecc_frame_route_2); each open item stands in `signoff/pending` with its cause.
- Two pins in the frame unit are 3 and 5 ps over the slew limit.
- No figures have been recorded in `runs/signoff.csv` yet.

## Building

`make synth` synthesizes every level, `make ecc_lane-place` (or `-cts`, `-route`, `-finish`) runs the layout stages of a level, `make flat-timing` times the assembled decoder flat, `make check` runs the project's own checks (size, floorplan, four-state reset, cell figures, scan shift, each with a bad input that it must refuse) and `make signoff` rebuilds every level from a clean checkout to GDS and runs the sign-off command on each, partitions first. Each step reruns when the content of its inputs changes. The tools and the commands that run each step are described in `tools/README.rst`. Build products go to `build/`.

## Tests

`make test` runs what CI runs and ends with a count of passed and failed parts:

- the lock, design, bench, coverage and mutant checks of the sign-off command on the top,
- the lane through synthesis, floorplan, power grid and placement, with the checks of the placed design (no unconstrained endpoint, no constraint that matches nothing, legal macros and connected supplies),
- the equivalence of the placed lane netlist with its RTL,
- the frame unit through placement, with the same checks, and the partitions' timing views,
- the early sign-off of every level, on the placed partitions and on the synthesized top with the partitions' views,
- the project's own checks of synthesized size and of the floorplan.

The sign-off command `signoff` is a tool the project needs, beside the synthesis, layout, simulation and equivalence tools named in tools/README.rst. `.ci/run` installs the remaining packages and runs `make test`. A run took 18 minutes with 4 threads a tool on a fresh clone.
