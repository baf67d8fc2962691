Sign-off of grade 1200
======================

Each level of grade 1200 was signed off on its finished layout of the development build, one whole run at a time, with ``signoff run signoff/ecc_LEVEL_1200.toml -j 4 --record``, which wrote each level's figures into runs/signoff.csv. The lane's and the frame unit's layouts are those of commit a647c0d, and the top's that of the commit that gives the counters' gates 28 ps of skew.

=========================  ============  ============  =======================================
figure                     lane          frame unit    top
=========================  ============  ============  =======================================
verdict                    SIGNOFF PASS  SIGNOFF PASS  SIGNOFF FAIL: drc, levels
checks passed              28            28            27
setup slack, ps            +24.3         +22.4         +5.9
hold slack, ps             +5.9          +5.7          +5.4
power on the workload, mW  28.68         42.64         2.62 (its own cells only)
drop VDD / VSS             0.53% / 0.51% 0.35% / 0.27% 0.56% / 0.43% (partitions left out)
cell area, um2             2,039.8       7,059.7       843.6
=========================  ============  ============  =======================================

Earlier whole runs
------------------

The lane's first whole run (its own --out folder) failed ir at 0.677% and 0.646%, which the syndrome memories' denser straps mended (record grade_1200_layout_1). A run of the top with --only slack, clocks, electrical, ir and power read -13.5 ps at the counters' gate enables, and a whole run of the top with 20 ps of gate skew read -0.6 ps there and failed sdc, because the configuration's entry for the scan ports in func mode still asked for 0.5 ns while the constraints give them half the period. That entry now asks for 0.416 ns, and the run was stopped and made again with 28 ps of skew.

The top's failures
------------------

::

  FAIL  drc          3 of 4 items passed, 2462 s
          fail rule/V4.S.1-2-3: 1 of 'Min. spacing between V4 : 33nm' at (87.25, 109.93) in ecc_top; stock blocks have none
  FAIL  levels       0 of 2 items passed, 0 s
          fail ecc_lane: no run of its own has judged this GDS; see 'signoff help levels'
          fail ecc_frame: no run of its own has judged this GDS; see 'signoff help levels'

The drc marker (87.24 to 87.264, 109.92 to 109.944) lies 0.2 um inside lane 0's east edge, where the top's net _1307_ has a VIA45 at (87.276, 109.932) to reach a lane pin. The other via of the pair is the lane's own, which the lane's abstract does not show, so the top's router could not see the spacing. It is open.

The levels failure comes from the development build. A make run with another thread count started the partitions' stages again and was stopped, and the runs at four threads that followed wrote the same finished DEF (sha256 f55fbc60868e for the lane, 48b5220ed9b2 for the frame unit, as their sign-offs read them) but new GDS files, whose stream dates differ. Because of that, the top's power and ir checks counted the top's own cells only, and its drop of 0.56% does not stand for the block. The partitions' sign-offs were then made again on these GDS files, without --record: SIGNOFF PASS for both, with 29 checks each, the record check among them. The top's sign-off is still to be made again on them.

The mutant check set aside 28 by rule and left two survivors at the flag memories' enables, as in release 1.1 (record bench_2).

Not run
-------

The drop of the whole block at grade 1200, and so the sizing of the top's M8 and M9 straps from the grade's own power, waits for the sign-off above. The DRC draws beyond the sign-off's own were not made on grade 1200.
