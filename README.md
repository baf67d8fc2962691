# Spurfowl-ECC

Spurfowl-ECC is the product-code BCH decoder of an enterprise NVMe SSD controller. It corrects frames of 256 x 256 bits whose rows and columns are words of one shortened three-error BCH code over GF(2^9), by alternating row and column passes, at 64 Gb/s sustained with 48 random errors a frame. It is built in ASAP7 for a 1.0 GHz core clock as two levels: four identical decoding lanes and a frame unit, each a hardened partition, under a top level that holds the AHB-Lite register file, the clock crossings, the frame sequencer, the crossbar between lanes and a scripted H-tree. The decoder holds 28 SRAMs.

<img src="runs/event_htree_1.png" width="360" alt="finished top level, M4 to M7"> <img src="runs/event_htree_1_htree.png" width="360" alt="the H-tree on M6 and M7">

The finished top of grade 1000: frame unit in the spine, two mirrored lanes on each side, top logic at the north end, and its H-tree on M6 (blue) and M7 (red) over the partitions' outlines (record `runs/event_htree_1.rst`).

The specification is `doc/specification.rst`, the ports and registers are in `doc/interface.rst`, the review of the plan is `doc/design_review.rst` and the notes for chip integration are `doc/integration.rst`. Run records are in `runs/`, with their table in `runs/README.rst`.

## Status

The design at this commit is both grades with two changes to the top since release 1.2, and the top of each grade laid out anew (record event_htree_1):

- the fabric side takes the core's copied event bits into one register, from which IRQ_STATUS, irq and the read data follow one hclk cycle after the step, so that a core reset that clears a bit while it is taken cannot leave them with different values (`changes/event_taken/`, specification, Clocks, modes and resets);
- every wire of the H-tree lies on M6 or M7, with only the via stacks at its pins below, which the top's floorplan check holds on the finished layout.

Grade 1000's top is laid out from the 1.1 RTL with the event register, in place of release 1.1's ECO on the release 1.0 top, and keeps the released pins; the lanes and the frame unit are release 1.0's, their layouts unchanged. Grade 1200's top is laid out from the same RTL with the grade's patch, over release 1.2's partitions, and its eco stage puts a buffer beside the frame unit's output syn2_data[11], so that the top's wire no longer loads that output's port buffer (record grade_1200_pin_buffer_1). In the development build of this commit (4 threads a tool, not a clean checkout), the sign-off gave SIGNOFF PASS for all six configurations, each grade's lane, frame unit and top, and each grade's own checks passed 10 of 10 (records event_htree_1, grade_1200_pin_buffer_1). No release has been cut from it, and `make handoff` was not run on these tops.

Release 1.2 is commit 9891a6c (record release_1_2), release 1.1 commit bb4c2e6 (record release_1_1) and release 1.0 commit 30f8e9f (record release_1_0). Release 1.1's top was the release 1.0 top with one functional ECO, reset_gate; the ECO's script `eco/reset_gate/eco.tcl` and its configuration `signoff/ecc_top_reset_gate.toml` run at commit 9891a6c, and its patches are part of the RTL from which both tops are now laid out. The RTL of the levels is frozen at commit 26e2153, with one change since, in commit d4dfe83, which recodes the crossbar's index registers so that the sign-off's RTL reader can map them.

| target (the specification's) | measured, grade 1000 | run |
|---|---|---|
| core clock 1.0 GHz at SS 0.63 V 100 C, 5% OCV, 30 ps setup uncertainty | flat setup +12.3 ps; sign-off: lane +19.7 ps, frame unit +6.3 ps, top +85.4 ps | release_1_1 (lane, frame unit); event_htree_1 |
| hold at SS and FF, 10 ps hold uncertainty | flat +22.8 ps at SS, +4.2 ps at FF; sign-off: lane +6.7, frame unit +8.5, top +7.6 ps | release_1_1 (lane, frame unit); event_htree_1 |
| decoder closes flat with extracted parasitics across both levels | met at SS and FF | event_htree_1 |
| port budgets: in_* 500 ps, out_* 450 ps, AHB-Lite 800 ps, budgets of the partitions | every level's slack, sdc and electrical checks pass; no partition bus outside its budget flat | event_htree_1 |
| clock-domain crossings | every crossing listed and of its scheme's structure in the top's sign-off; the event bits cross into one register | event_htree_1 |
| H-tree scripted on M6 and M7 | every wire of the htree_* nets on M6 or M7, below them only at the pins they connect | event_htree_1 |
| sustained workload at most 1,024 cycles a frame | 636.7 cycles in every level's bench check, and 636.7 on the assembled final netlists of the top, the lanes and the frame unit | event_htree_1 |
| utilization 52% in a square lane | 52.1% routed, 87.48 um square | release_1_1 |
| utilization 54% in a 2:1 frame unit | 54.6% routed, 98.28 x 196.56 um | release_1_1 |
| plain channels at most 12 um | 11.88 and 11.988 um | release_1_1 |
| partition taps within 20 ps | 11.2 ps at SS, 9.2 ps at FF, 9.5 ps at TT | event_htree_1 |
| insertion at most 590 ps, skew 100 ps | 520.3 ps and 45.5 ps at SS over all 18,787 clock pins, the 28 SRAM clock pins included | event_htree_1 |
| hold buffers under 10% of cell area per level | lane 1.6%, frame unit 4.7%, top 6.1% | event_htree_1 |
| SLVT at most 28% of cells | lane 1.9%, frame unit 0.3%, top 2.5% | event_htree_1 |
| static IR drop 0.6% per partition, 1.4% at the top, per rail | lane 0.57% and 0.54%, frame unit 0.24% and 0.26%, top 1.33% / 1.25% (VDD and VSS) with the partitions' power counted, fed at points at most 30 um apart | event_htree_1 |
| total power against 95 mW | 133.5 mW on the workload at TT (127.2 mW at SS), of which about 102 mW are the memories' estimated power; over 95 mW, so the feed pitch was tightened to 30 um, as the specification provides, and the top's drop meets its share at that power | event_htree_1 |
| full scan | 18 chains, every flip-flop on one, each pattern out after exactly its length, on the final netlists | event_htree_1 |
| no control output unknown after reset | every level's RTL and final netlist | event_htree_1 |
| mutants, coverage | lane 29 of 30 and 18 of 20, frame unit 29 of 30 and 18 of 20, top 28 of 30 and 19 of 20; lines and branches lane 100% and 100%, frame unit 94.3% and 99.0%, top 99.8% and 98.9% | release_1_1 (lane, frame unit); event_htree_1 |

Figures that rest on the fakeram timing and power views, which are abstract and typical only, are estimates.

The sign-off counts each memory at its Liberty power plus the specification's allowance for it, so the power and drop figures are upper bounds against the specification's memory figures (1.5 mW for a 256 x 128 or 64 x 256 memory, 0.3 mW for a 64 x 28). Of the decoder's 133.5 mW, about 102 mW (77%) are the memories, where the specification allows 22.8 mW. The power grid is sized for the sign-off's figure and is kept as it is.

Margins that meet but are thin:

| margin | figure | run |
|---|---|---|
| flat hold at FF | +4.2 ps at out_data[61] (+6.2 ps in release_1_1) | event_htree_1 |
| the top's static drop | 1.33% / 1.25% against 1.4% (VDD, VSS) | event_htree_1 |
| the frame unit's setup slack | +6.3 ps on an input port path (+12.0 ps in ecc_frame_signoff_1) | release_1_1 |
| the top's hold slack | +7.6 ps | event_htree_1 |

## Speed grade 1200

Grade 1200 is the decoder laid out again for a 1.2 GHz core clock (0.833 ns) in the same outlines and with the same pins, so that it replaces grade 1000 in the controller's floorplan. Its RTL is grade 1000's with one patch of the grade (`grades/1200/rtl.patch`, a copy of the core reset for the south stream slice), and its testbench grade 1000's with `grades/1200/tb.patch` (an exact 0.833 ns clock, the reset lengths and waits of the grade, and rst_n changed in the nonblocking region, so that a change on a clk edge is seen alike by the decoder and the checks). `GRADE=1200` on make's command line builds it into `build/LEVEL_1200/`, and `signoff/ecc_lane_1200.toml`, `ecc_frame_1200.toml` and `ecc_top_1200.toml` sign it off. The specification derives the grade's budgets in its section Speed grade 1200. Its lanes and frame unit are release 1.2's (record release_1_2), and its top is laid out anew with the event register and the H-tree on M6 and M7 (record event_htree_1) and a buffer at the frame unit's syn2_data[11] (record grade_1200_pin_buffer_1). In the table, a run cell with two records names grade 1000's run first and grade 1200's second.

| target (the specification's) | grade 1000 | grade 1200 | run |
|---|---|---|---|
| core clock | 1.0 GHz | 1.2 GHz (0.833 ns) | |
| setup / hold at sign-off, lane | +19.7 / +6.7 ps | +24.3 / +5.9 ps | release_1_1; release_1_2 |
| setup / hold at sign-off, frame unit | +6.3 / +8.5 ps | +27.4 / +5.7 ps | release_1_1; release_1_2 |
| setup / hold at sign-off, top | +85.4 / +7.6 ps | +2.3 / +4.6 ps | event_htree_1; grade_1200_pin_buffer_1 |
| flat timing, setup at SS, hold at SS and FF | +12.3, +22.8, +4.2 ps | +7.1, +6.0, +3.0 ps | event_htree_1; grade_1200_pin_buffer_1 |
| partition buses within their shares, flat | every bus | every bus; the narrowest, the frame unit's syn2_data, 1.1 ps within its late limit at SS | event_htree_1; grade_1200_pin_buffer_1 |
| reset paths at SS on the top sign-off's parasitics (in_ready, out_valid) | +198.4, +122.1 ps | +89.5, +160.7 ps | event_htree_1; grade_1200_pin_buffer_1 |
| utilization 52% lane, 54% frame unit | 52.1%, 54.6% | 52.5%, 53.9% | release_1_1; grade_1200_signoff_2 |
| taps within 20 ps, insertion at most 590 ps, skew 100 ps (SS) | 11.2, 520.3, 45.5 ps | 3.8, 582.6, 59.0 ps | event_htree_1; grade_1200_pin_buffer_1 |
| SLVT at most 28% (lane, frame unit, top) | 1.9%, 0.3%, 2.5% | 5.5%, 0.7%, 10.9% | event_htree_1; grade_1200_pin_buffer_1 |
| hold buffers under 10% of cell area | 1.6%, 4.7%, 6.1% | 0.8%, 3.7%, 5.9% | event_htree_1; grade_1200_pin_buffer_1 |
| static drop 0.6% per partition, 1.4% at the top, per rail (VDD / VSS) | lane 0.57% / 0.54%, frame unit 0.24% / 0.26%, top 1.33% / 1.25% | lane 0.53% / 0.51%, frame unit 0.33% / 0.27%, top 1.11% / 1.05% | event_htree_1; grade_1200_pin_buffer_1 |
| power on the workload, TT and SS | 133.5 mW at TT, 127.2 mW at SS; leakage 3.6 mW and 3.9 mW | 160.1 mW at TT, 152.7 mW at SS; leakage 3.7 mW and 4.2 mW | event_htree_1; grade_1200_pin_buffer_1 |
| frame time at most 1,024 cycles | 636.7 cycles | 636.7 cycles (RTL and netlists) | event_htree_1; grade_1200_pin_buffer_1 |
| full scan, four-state reset | 18 chains; every level | 18 chains; every level | event_htree_1; grade_1200_pin_buffer_1 |
| the top's cell count, at most 1.1 times its placed plan | 5,164 of 5,377 (plan 4,889) | 5,602 of 5,710 (plan 5,191, derived on the top of event_htree_1) | event_htree_1; grade_1200_pin_buffer_1 |

Thin in grade 1200: the top's setup slack at sign-off is +2.3 ps and its hold +4.6 ps, flat hold at FF +3.0 ps, the frame unit's syn2_data 1.1 ps within its late limit at SS, and the top's SLVT share is 10.9% of its cells (record grade_1200_pin_buffer_1).

## Open

`signoff/pending` lists nothing, and neither grade has an open item. Weaknesses that stay listed:

- The top's cell count is held to a placed figure derived bus by bus (`scripts/top_repeaters.py`, the specification's placed size of the top), from a routed top. Grade 1200's figure was derived again on the top of event_htree_1, which the check then judges, so at that grade the check holds the top only to a tenth over its own derivation.
- The top's drop, 1.33% / 1.25% against its 1.4% share at grade 1000, leaves little margin, and the memories' power in it is an estimate.
- Grade 1200's top buffers the frame unit's syn2_data[11] at its pin because its settings name that bit (`partition_pin_buffers` in `flow/ecc_top_1200.tcl`), chosen from flat timing of the layout; no step of the flow finds such outputs itself. A new layout of the top that brings another partition output near its limit needs the list looked at again; flat timing fails on any output outside its share (record grade_1200_pin_buffer_1).
- Two mutants survive at grade 1000's top, a lane's flag memory chip enable and a frame buffer memory's chip enable stuck at 1, each of which adds only reads that no output takes, and one control mutant, lane 3's flag enable stuck at 1 (record event_htree_1; the kind is described in bench_2). Grade 1200's top leaves the first and the control mutant.
- The bench list runs reset_core, reset_window and reset_output_cut in one run (`+test=reset_core,reset_window,reset_output_cut`), since the sign-off allows twelve runs. In the sign-off's gate-level runs from random and all-ones starts, only the first of them starts from that state; the other two start after a reset from where the one before left the decoder. The make targets of the 1.1 change also run them alone.
- The testbench cannot show the race that the event register mends, which the sign-off's crossing check judges by structure only; irq_race places the event's cycle exactly only away from the write's address and data phases (record event_htree_1).
- make had listed only the partitions' SS timing views as inputs of the top's stages, which read the TT and FF views too, so a development top could keep a tree built on an earlier FF view; the stages now list all three (record grade_1200_layout_3).
- A partition laid out again writes its GDS anew, with new stream dates, even where its layout is the same, and the top's sign-off then finds a partition GDS that no run of its own judged (levels). In event_htree_1 the frame unit was laid out again on the lane's new abstract with the same layout (GDS digest 00e59f07), and the file that its sign-off had judged was put back before the top's finish stage merged it again and the top's sign-off ran.

A layout stage reruns when its thread count changes, since results are kept only for a fixed count: give every make goal the same THREADS.

## Building

`GRADE` selects the speed grade, 1000 (the default) or 1200, and `make signoff` and `make handoff` run both grades, with one verdict line for each. The top of each grade is laid out from its own copy of the sources in `build/grade_GRADE/src`: the frozen RTL and testbench with the patches of the 1.1 change reset_gate (`eco/reset_gate/rtl.patch` and `tb.patch`), of the event register (`changes/event_taken/`) and, at grade 1200, of the grade (`grades/1200/`). Grade 1000's top keeps the released pins (`flow/ecc_top_pins.def`). `make synth` synthesizes every level, `make ecc_lane-place` (or `-cts`, `-route`, `-eco`, `-finish`) runs the layout stages of a level, `make flat-timing` times the assembled decoder flat, `make handoff` writes the hand-off views of every level (GDS, LEF, Liberty, netlists, SPEF and SDC) with a manifest into `build/handoff/`, `make check` runs the project's own checks (size, floorplan, four-state reset, cell figures, scan shift, each with a bad input that it must refuse) and `make signoff` rebuilds every level and the ECO from a clean checkout to GDS and runs the sign-off command on each configuration (the lane, the frame unit and the top of each grade), partitions first (`SIGNOFF_ARGS=--record` renews `runs/signoff.csv`), and then the project's own checks of the finished layouts (`make signoff-checks`: flat timing, clock figures, cell figures, each level's static drop as its sign-off gives it, each level's power and leakage at TT and SS, floorplan with the H-tree's layers, four-state reset, scan shift, the workload on the assembled netlist and the reset paths on the top sign-off's parasitics), which end in one line for each part. Each step reruns when the content of its inputs changes. The eco stage (`flow/eco.tcl`, `flow/top_eco.tcl`) repairs setup, hold, slew and load on the extracted routes and routes again only the nets whose cells were added, resized or moved, and a later functional or metal-only change is applied there too. The tools and the commands that run each step are described in `tools/README.rst`. Build products go to `build/`.

## Hand-off

`make handoff`, after `make signoff`, writes into `build/handoff/LEVEL/` for each of ecc_lane, ecc_frame and ecc_top: the merged GDS, the LEF abstract (for a partition, the one the top was built on, with its M6 stripes open), Liberty at SS, TT and FF, the final netlist and one with supply pins for LVS, SPEF for each corner, and the SDC of each mode as the timer writes it after the clock tree. The eco stage's scripts go into `build/handoff/eco/`. `build/handoff/manifest.txt` lists every file with its size, sha256 and the commit it was built from, and a missing or empty view fails the goal. The views are described in `doc/integration.rst`.

## Tests

`make test` runs what CI runs and ends with a count of passed and failed parts:

- the lock, design, bench, coverage and mutant checks of the sign-off command on grade 1000's top, on its patched sources,
- the lane through synthesis, floorplan, power grid and placement, with the checks of the placed design (no unconstrained endpoint, no constraint that matches nothing, legal macros and connected supplies),
- the equivalence of the placed lane netlist with its RTL,
- the frame unit through placement, with the same checks, and the partitions' timing views,
- the early sign-off of every level, on the placed partitions and on the synthesized top with the partitions' views,
- the project's own checks of synthesized size and of the floorplan, and the cases that show each refusing a bad input (an H-tree wire on M5 among them),
- the 1.1 change's patched bench on its patched RTL (all twelve runs), and its failure on the release 1.0 RTL at the core reset check,
- grade 1200's lane through placement on grade 1000's pins, with its placed-design checks and its early sign-off.

The sign-off command `signoff` is a tool the project needs, beside the synthesis, layout, simulation and equivalence tools named in tools/README.rst. `.ci/run` installs the remaining packages and runs `make test`. A run of commit ad6d608 took 792 s with 4 threads a tool on a fresh clone with an empty HOME, and passed 9 parts of 9.
