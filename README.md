# Spurfowl-ECC

Spurfowl-ECC is the product-code BCH decoder of an enterprise NVMe SSD controller. It corrects frames of 256 x 256 bits whose rows and columns are words of one shortened three-error BCH code over GF(2^9), by alternating row and column passes, at 64 Gb/s sustained with 48 random errors a frame. It is built in ASAP7 for a 1.0 GHz core clock as two levels: four identical decoding lanes and a frame unit, each a hardened partition, under a top level that holds the AHB-Lite register file, the clock crossings, the frame sequencer, the crossbar between lanes and a scripted H-tree. The decoder holds 28 SRAMs.

<img src="runs/make_signoff_1.png" width="360" alt="finished top level, M4 to M7">

The finished top: frame unit in the spine, two mirrored lanes on each side, top logic at the north end (record `runs/make_signoff_1.rst`).

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the notes for chip integration are `doc/integration.rst`. Run records are in `runs/`, with their table in `runs/README.rst`.

## Status

Release 1.2 is commit 9891a6c: grade 1000 as in release 1.1, below, and speed grade 1200, in the next section (record release_1_2). Release 1.1 is commit bb4c2e6: the lanes and the frame unit of release 1.0, and the released top with one functional ECO, reset_gate, which gates in_ready, out_valid and the frame unit's in_valid and out_ready with the core reset, so that no beat moves into or out of logic in reset (record eco_reset_gate_1). From a clean checkout of it (build/ empty, 4 threads a tool), `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS for the lane, the frame unit, the released top and the top with the ECO, under the release bars with nothing open, every one of the project's own checks on the 1.1 design passed after them, and `make handoff` built every view, the top's from the ECO top and the partitions' the same as release 1.0's (record release_1_1). Release 1.0 is commit 30f8e9f (record release_1_0), and make still builds and signs off its top. The RTL of the levels is frozen at commit 26e2153, with one change since, in commit d4dfe83, which recodes the crossbar's index registers so that the sign-off's RTL reader can map them. The 1.1 change to the top's stream slices is the patch eco/reset_gate/rtl.patch. The figures below are from the 1.1 release run unless another run is named.

| target (the specification's) | measured | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | flat setup +12.3 ps; sign-off: lane +19.7 ps, frame unit +6.3 ps, top +23.9 ps | release_1_1 |
| hold at SS and FF, 10 ps hold uncertainty | flat +11.8 ps at SS, +6.2 ps at FF; sign-off: lane +6.7, frame unit +8.5, top +5.5 ps | release_1_1 |
| decoder closes flat with extracted parasitics across both levels | met at SS and FF | release_1_1 |
| port budgets: in_* 500 ps, out_* 450 ps, AHB-Lite 800 ps, budgets of the partitions | every level's slack, sdc and electrical checks pass; no partition bus outside its budget flat | release_1_1 |
| sustained workload at most 1,024 cycles a frame | 636.7 cycles in every level's bench check, and 636.7 on the assembled final netlists of the top, the lanes and the frame unit | release_1_1 |
| utilization 52% in a square lane | 52.1% routed, 87.48 um square | release_1_1 |
| utilization 54% in a 2:1 frame unit | 54.6% routed, 98.28 x 196.56 um | release_1_1 |
| plain channels at most 12 um | 11.88 and 11.988 um | release_1_1 |
| partition taps within 20 ps | 18.1 ps at SS, 11.2 ps at FF, 13.5 ps at TT | release_1_1 |
| insertion at most 590 ps, skew 100 ps | 524.4 ps and 53.0 ps at SS over all 18,787 clock pins, the 28 SRAM clock pins included | release_1_1 |
| hold buffers under 10% of cell area per level | lane 1.6%, frame unit 4.7%, top 5.9% | release_1_1 |
| SLVT at most 28% of cells | lane 1.9%, frame unit 0.3%, top 2.7% | release_1_1 |
| static IR drop 0.6% per partition, 1.4% at the top, per rail | lane 0.57% and 0.54%, frame unit 0.24% and 0.26%, top 1.33% and 1.25% (VDD and VSS) with the partitions' power counted, fed at points at most 30 um apart | release_1_1 |
| total power against 95 mW | 133.6 mW on the workload, of which about 102 mW are the memories' estimated power; over 95 mW, so the feed pitch was tightened to 30 um, as the specification provides, and the top's drop meets its share at that power | release_1_1 |
| full scan | 18 chains, every flip-flop on one, each pattern out after exactly its length, on the final netlists | release_1_1 |
| no control output unknown after reset | every level's RTL and final netlist | release_1_1 |
| mutants, coverage | lane 29 of 30 and 18 of 20, frame unit 29 of 30 and 18 of 20, top 28 of 30 and 19 of 20; lines and branches lane 100% and 100%, frame unit 94.3% and 99.0%, top 99.8% and 98.9% | release_1_1, bench_2, eco_reset_gate_1 |

Figures that rest on the fakeram timing and power views, which are abstract and typical only, are estimates.

The sign-off counts each memory at its Liberty power plus the specification's allowance for it, so the power and drop figures are upper bounds against the specification's memory figures (1.5 mW for a 256 x 128 or 64 x 256 memory, 0.3 mW for a 64 x 28). Of the top's 133.6 mW, about 102 mW (77%) are the memories, where the specification allows 22.8 mW. The power grid is sized for the sign-off's figure and is kept as it is.

Margins that meet but are thin:

| margin | figure | run |
|---|---|---|
| flat hold at FF | +6.2 ps (+5.75 ps in ecc_top_signoff_3) | release_1_1 |
| tightest partition-bus early margin | 5.5 ps, lanes 2 and 3 pass_corrections at FF (2.6 ps in ecc_top_signoff_3, 1.2 ps in ecc_top_flat_1) | release_1_1 |
| the top's static drop | 1.33% against 1.4% (VDD), 1.25% (VSS) | release_1_1 |
| the frame unit's setup slack | +6.3 ps on an input port path (+12.0 ps in ecc_frame_signoff_1) | release_1_1 |
| the top's hold slack | +5.5 ps on a shift path in the output slice (+7.9 ps in ecc_top_signoff_3) | release_1_1 |
| the top's cell count | 5,158 against at most 5,377 | release_1_1 |

## Speed grade 1200 (release 1.2)

Release 1.2 adds a second speed grade, 1200: the 1.1 decoder laid out again for a 1.2 GHz core clock (0.833 ns) in the same outlines and with the same pins, so that it replaces grade 1000 in the controller's floorplan. Its RTL is the 1.1 RTL with one patch of the grade (`grades/1200/rtl.patch`, a copy of the core reset for the south stream slice), and its testbench the 1.1 testbench with `grades/1200/tb.patch` (an exact 0.833 ns clock, the reset lengths and waits of the grade, and rst_n changed in the nonblocking region, so that a change on a clk edge is seen alike by the decoder and the checks). `GRADE=1200` on make's command line builds it into `build/LEVEL_1200/`, and `signoff/ecc_lane_1200.toml`, `ecc_frame_1200.toml` and `ecc_top_1200.toml` sign it off. Grade 1000 (releases 1.0 and 1.1) is unchanged: its four finished layouts, rebuilt from synthesis in an empty build folder at commit 3b435dd, are byte for byte those of release 1.1, and nothing that grade 1000's layouts read has changed since. The specification derives the grade's budgets in its section Speed grade 1200.

Release 1.2 is commit 9891a6c. From a clean checkout of it (build/ empty, 4 threads a tool), `make signoff SIGNOFF_ARGS=--release` gave SIGNOFF PASS under the release bars for all seven configurations, grade 1000's four and grade 1200's lane, frame unit and top; grade 1000's own checks passed 10 of 10, and grade 1200's passed 9 of 10 with the tenth open at its one listed item below, so grade 1200 is not signed off at that item; `make handoff` then wrote both grades' views, grade 1000's GDS the same as release 1.1's (record release_1_2). Four attempts came before it: the first two are in grade_1200_layout_3, the third could not run grade 1200's floorplan part for the order of the grades (release_1_2_attempt_3), and in the fourth two recursive makes raced on grade 1000's folder and stopped grade 1200's sign-off before it began (release_1_2_attempt_4). The grade 1200 figures below are from release_1_2 unless another run is named.

| target (the specification's) | grade 1000 | grade 1200 | run |
|---|---|---|---|
| core clock | 1.0 GHz | 1.2 GHz (0.833 ns) | |
| sign-off | SIGNOFF PASS, every level | SIGNOFF PASS for the lane, the frame unit and the top, under the release bars | release_1_1; release_1_2 |
| setup / hold at sign-off, lane | +19.7 / +6.7 ps | +24.3 / +5.9 ps | release_1_1; release_1_2 |
| setup / hold at sign-off, frame unit | +6.3 / +8.5 ps | +27.4 / +5.7 ps | release_1_1; release_1_2 |
| setup / hold at sign-off, top | +23.9 / +5.5 ps | +3.2 / +5.7 ps | release_1_1; release_1_2 |
| flat timing, setup at SS, hold at SS and FF | +12.3, +11.8, +6.2 ps | +9.5, +15.5, +5.7 ps | release_1_1; release_1_2 |
| partition buses within their shares, flat | every bus | all but one: the frame unit's syn2_data 2.7 ps late at SS (open) | release_1_1; release_1_2 |
| reset paths at SS, flat (in_ready, out_valid) | +132.4, +87.6 ps | +33.3, +87.3 ps | release_1_1; release_1_2 |
| reset paths at SS on the top sign-off's parasitics (in_ready, out_valid) | | +36.8, +94.7 ps | release_1_2 |
| utilization 52% lane, 54% frame unit | 52.1%, 54.6% | 52.5%, 53.9% (the same lane and frame unit layouts as release_1_2) | release_1_1; grade_1200_signoff_2 |
| taps within 20 ps, insertion at most 590 ps, skew 100 ps (SS) | 18.1, 524.4, 53.0 ps | 0.9, 583.6, 55.8 ps | release_1_1; release_1_2 |
| SLVT at most 28% (lane, frame unit, top) | 1.9%, 0.3%, 2.7% | 5.5%, 0.7%, 4.5% | release_1_1; release_1_2 |
| hold buffers under 10% of cell area | 1.6%, 4.7%, 5.9% | 0.8%, 3.7%, 6.4% | release_1_1; release_1_2 |
| static drop 0.6% per partition, 1.4% at the top, per rail | lane 0.57%, frame unit 0.26%, top 1.33% | lane 0.53% / 0.51%, frame unit 0.33% / 0.27%, top 1.11% / 1.05% with the partitions' power counted (VDD / VSS) | release_1_1; release_1_2 |
| power on the workload, TT and SS | 133.6 mW at TT | 159.9 mW at TT, 152.5 mW at SS; leakage 3.7 mW and 4.1 mW | release_1_1; release_1_2 |
| frame time at most 1,024 cycles | 636.7 cycles | 636.7 cycles (RTL and netlists) | release_1_1; release_1_2 |
| full scan, four-state reset | 18 chains; every level | 18 chains; every level | release_1_1; release_1_2 |
| the top's cell count, at most 1.1 times its placed plan | 5,158 of 5,377 | 5,568 of 5,568 (the grade's own plan, 5,062), at its bar | release_1_1; release_1_2 |

Open in grade 1200, each with its cause:

- Listed in `signoff/pending`: flat timing reads the frame unit's syn2_data 2.7 ps past its late limit at SS, after three attempts (record grade_1200_layout_2): both partitions' outputs repaired 25 ps beyond sign-off on both sides (worse, 25 buses out), the common clock path down to each partition's pin taken off the outputs' limits with the frame unit's outputs at 25 ps (no bus out on one top, 0.7 ps on the next), and the frame unit's outputs at 40 ps, which its layout did not reach. The bus's worst bits leave registers at the late end of the frame unit's tree, 117 ps from clock to output into 3.9 fF, and flat timing, which reads the partition's mean clock arrival, takes no common path off inside the partition (9.1 ps on that bit in its own timing). Every path through the bus meets from register to register. Grade 1200 is not signed off at this item, and it is its own checks' one open part.
- Thin in grade 1200: the top's cell count stands at its bar (5,568 of 5,568), since its hold repair now mends hold at the loads of the reset paths' nets and not at their shared drivers (record grade_1200_layout_3); the top's setup slack at sign-off is +3.2 ps.

Changed since release 1.1 for both grades: flat timing now takes the common clock path down to a partition's clock pin off that partition's outputs' limits (release 1.1's bus margins were read without it), and the own checks have a power part (each level's power and leakage at TT and SS).


## Open

Grade 1000 has nothing open. `signoff/pending` holds one row, flat-timing-buses_1200: grade 1200's frame unit's syn2_data stands 2.7 ps past its late limit in flat timing at SS, and grade 1200 is not signed off at that item. In release 1.2 grade 1200's own checks stood at 9 passed and 1 open, that bus (record release_1_2). Weaknesses that stay listed:

- The top's cell count is held to a placed figure derived bus by bus (`scripts/top_repeaters.py`, the specification's placed size of the top). The flag buses between the lanes and the frame unit still carry repeaters that setup repair adds at that boundary, which the length model does not count, so the top stands close to its bar.
- The top's drop, 1.33% against its 1.4% share, leaves little margin, and the memories' power in it is an estimate.
- Two mutants survive at the top and reach only a flag memory's chip enable, whose extra reads no output uses (record bench_2).
- The ECO's bench list runs reset_core, reset_window and reset_output_cut in one run (`+test=reset_core,reset_window,reset_output_cut`), since the sign-off allows twelve runs. In the sign-off's gate-level runs from random and all-ones starts, only the first of them starts from that state; the other two start after a reset from where the one before left the decoder. The make targets also run them alone.
- A third mutant survives at the 1.1 top (record eco_reset_gate_1): a frame buffer memory's chip enable stuck at 1, which adds only reads that no output takes. The released top's run had set it aside by the sign-off's rule for such mutants.
- The south port's reset path in the 1.1 top runs through nine cells moved to SLVT in place, and keeps 99.9 ps of its 450 ps budget at SS on the sign-off's parasitics.
- Window (20, 4) of the 1.1 change, which holds rebuffer1363 in its new flavour and part of net1361 in the east channel, has not been checked by any sign-off DRC draw. The 23 draws of the top with the ECO checked the other 17 of its 18 changed windows and passed (record drc_draws_2).

- make had listed only the partitions' SS timing views as inputs of the top's stages, which read the TT and FF views too, so a development top could keep a tree built on an earlier FF view; the stages now list all three (record grade_1200_layout_3). Records made before that on grade 1200's top (grade_1200_signoff_2) rest on such a top.

A layout stage reruns when its thread count changes, since results are kept only for a fixed count: give every make goal the same THREADS.

## Building

`GRADE` selects the speed grade, 1000 (the default) or 1200, and `make signoff` and `make handoff` run both grades, with one verdict line for each. Release 1.1 is the released top with one functional ECO, reset_gate, which gates the stream handshakes with the core reset (`eco/reset_gate/`, described under ECO in `doc/integration.rst`). `RELEASE=1.0` on make's command line gives the own checks and the hand-off the released top instead of the 1.1 one. `make synth` synthesizes every level, `make ecc_lane-place` (or `-cts`, `-route`, `-eco`, `-finish`) runs the layout stages of a level, `make flat-timing` times the assembled decoder flat, `make handoff` writes the hand-off views of every level (GDS, LEF, Liberty, netlists, SPEF and SDC) with a manifest into `build/handoff/`, `make check` runs the project's own checks (size, floorplan, four-state reset, cell figures, scan shift, each with a bad input that it must refuse) and `make signoff` rebuilds every level and the ECO from a clean checkout to GDS and runs the sign-off command on each configuration (at grade 1000 the lane, the frame unit, the released top and the top with the ECO; at grade 1200 the lane, the frame unit and the top), partitions first (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and then the project's own checks of the finished layouts (`make signoff-checks`: flat timing, clock figures, cell figures, each level's static drop as its sign-off gives it, each level's power and leakage at TT and SS, floorplan, four-state reset, scan shift and the workload on the assembled netlist, and for grade 1200 the reset paths on the top sign-off's parasitics), which end in one line for each part. Each step reruns when the content of its inputs changes. The eco stage (`flow/eco.tcl`, `flow/top_eco.tcl`) repairs setup, hold, slew and load on the extracted routes and routes again only the nets whose cells were added, resized or moved, and a later functional or metal-only change is applied there too. The tools and the commands that run each step are described in `tools/README.rst`. Build products go to `build/`.

## Hand-off

`make handoff`, after `make signoff`, writes into `build/handoff/LEVEL/` for each of ecc_lane, ecc_frame and ecc_top: the merged GDS, the LEF abstract (for a partition, the one the top was built on, with its M6 stripes open), Liberty at SS, TT and FF, the final netlist and one with supply pins for LVS, SPEF for each corner, and the SDC of each mode as the timer writes it after the clock tree. The eco stage's scripts go into `build/handoff/eco/`. `build/handoff/manifest.txt` lists every file with its size, sha256 and the commit it was built from, and a missing or empty view fails the goal. The views are described in `doc/integration.rst`.

## Tests

`make test` runs what CI runs and ends with a count of passed and failed parts:

- the lock, design, bench, coverage and mutant checks of the sign-off command on the top,
- the lane through synthesis, floorplan, power grid and placement, with the checks of the placed design (no unconstrained endpoint, no constraint that matches nothing, legal macros and connected supplies),
- the equivalence of the placed lane netlist with its RTL,
- the frame unit through placement, with the same checks, and the partitions' timing views,
- the early sign-off of every level, on the placed partitions and on the synthesized top with the partitions' views,
- the project's own checks of synthesized size and of the floorplan,
- the ECO's patched bench on the patched RTL (all twelve runs), and its failure on the released RTL at the core reset check,
- grade 1200's lane through placement on grade 1000's pins, with its placed-design checks and its early sign-off.

The sign-off command `signoff` is a tool the project needs, beside the synthesis, layout, simulation and equivalence tools named in tools/README.rst. `.ci/run` installs the remaining packages and runs `make test`. A run of commit bfba132 took 769 s with 4 threads a tool on a fresh clone with an empty HOME, beside other runs, and passed 9 parts of 9.
