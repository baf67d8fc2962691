Release 1.2, fourth attempt
===========================

A release run of both grades from a clean checkout of commit d0610dd (build/ an empty folder, 4 threads a tool), in make's default order, grade 1000 first: ``make -j2 THREADS=4 signoff SIGNOFF_ARGS=--release`` and then ``make THREADS=4 handoff``. It is not release 1.2: grade 1200's sign-off stopped in make before its first configuration.

Verdicts
--------

::

  SIGNOFF PASS ecc_lane: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_frame: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS ecc_top: 30 passed; not applicable: frozen, antenna, rebuilt, faults
  SIGNOFF PASS ecc_top_reset_gate: 31 passed; not applicable: antenna, rebuilt, faults
  grade 1000: PASS, SIGNOFF PASS for ecc_lane ecc_frame ecc_top ecc_top_reset_gate; every part passed: 10 of 10, so the project's checks sign off
  grade 1200: FAIL, the grade's sign-off did not finish

Grade 1000's four configurations and its ten own parts passed with release 1.1's figures (flat timing +12.3 ps setup, +11.8 / +6.2 ps hold, no bus outside; clock taps within 18.1 ps, skew 53.0 ps; reset paths +142.4 / +99.9 ps on the ECO top's parasitics; workload 636.7 cycles). The sign-off took 96.6 min.

Grade 1200
----------

Grade 1200's sign-off needs grade 1000's floorplans and lane views, which one recursive make builds, and grade 1000's finished layouts, which another builds (grade-reference, added in commit 62f6f74). Under ``make -j2`` the two ran at once on grade 1000's folder, and both rewrote the same stage's input list::

  mv: cannot stat 'build/ecc_lane/eco.inputs.new': No such file or directory
  make[2]: *** [Makefile:154: build/ecc_lane/eco.inputs] Error 1
  make[1]: *** [Makefile:367: grade-reference] Error 2

In the third attempt grade 1200 went first and grade-reference did not yet exist, so the race had not been met.

Fix (commit 9891a6c): grade-reference waits for the run that makes grade 1000's floorplans and lane views, and each stage's input list is written through a temporary file named by its own process, so that two runs can no longer remove each other's file.

Hand-off
--------

``make handoff`` wrote grade 1000's 39 files with build/handoff/manifest.txt, naming commit d0610dd. Grade 1200's stopped: ``No rule to make target 'build/ecc_lane_1200/ecc_lane.lef'``. A partition's abstract is written by the run that writes its SS timing view, and no rule named it, so make could build it only as a side effect of the sign-off, which had not run. Fix (commit 5ed0e7a): the abstract is a target of that run.

Not run
-------

Grade 1200's three configurations and own checks; grade 1000's GDS digests were not compared, since the next attempt started in the same folder.
