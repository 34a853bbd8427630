Tavira-TR runs
==============

Each run that decided something has a record in this folder. Slack figures
are at ``ss_100C_1v60`` for setup and ``ff_n40C_1v95`` for hold, with 5%
derates. Those of the Q and W runs are sign-off's, on extracted wires, and
every path through an SRAM rests on its typical-only Liberty, so those are
estimates. Utilization counts cells, taps and macros over the core outside
the keep-out.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Stage reached
     - WNS (ns)
     - TNS (ns)
     - Hold (ns)
     - Overflow
     - DRC
     - Utilization
     - Record
   * - S1
     - 73e5649
     - synthesis at 4, 6 and 8 taps
     - 
     - 
     - 
     - 
     - 
     - 
     - ``farrow_taps.rst``
   * - P3
     - fe586ec
     - detailed placement
     - 0 (+0.450)
     - 0
     - not timed
     - none (estimate)
     - 
     - 45.0%
     - ``placement.rst``
   * - R1
     - f4bdd05
     - GDS
     - 0 (+0.957)
     - 0
     - +0.093
     - 4 edges
     - 0 router markers
     - 47%
     - ``route_first.rst``
   * - R4
     - 26d3fb4
     - GDS
     - 0 (+0.969)
     - 0
     - +0.095
     - none
     - 0 router markers, 0 DRC markers
     - 46.7%
     - ``route_first.rst``
   * - R6
     - 6ef3596
     - GDS
     - 0 (+0.805)
     - 0
     - +0.104
     - none
     - 0 router markers, 0 DRC markers
     - 46.4%
     - ``capture_flops.rst``
   * - W1
     - 6f92a6c
     - whole sign-off of R4, SIGNOFF PASS
     - 0 (+0.969)
     - 0
     - +0.095
     - none
     - 0
     - 46.7%
     - ``signoff_first.rst``
   * - W2
     - 6ef3596
     - ``make signoff`` from a clean checkout, R6, SIGNOFF FAIL on the
       record alone
     - 0 (+0.805)
     - 0
     - +0.104
     - none
     - 0
     - 46.4%
     - ``signoff_clean.rst``
   * - W3
     - 881d146
     - ``make signoff`` from a clean checkout, R6, SIGNOFF PASS
     - 0 (+0.805)
     - 0
     - +0.104
     - none
     - 0
     - 46.4%
     - ``signoff_final.rst``
   * - D1
     - 93d7d32
     - GDS, R6 with decap, 4 threads; sign-off's routing, antenna, placement, grid, drop, LVS, DRC and slack
     - 0 (+0.805)
     - 0
     - +0.104
     - none
     - 0 router markers, 0 DRC markers
     - 46.4%
     - ``closure.rst``
   * - C1
     - c159a98
     - GDS, R6 with the clock root at the pin, 4 threads; sign-off's slack, clocks and electrical
     - 0 (+0.868)
     - 0
     - +0.102
     - not recorded
     - not run
     - not run
     - ``closure.rst``
   * - R7
     - 3fc76e4
     - GDS with the RC table of one set of values, 4 threads; sign-off's parasitics and slack
     - 0 (+0.783)
     - 0
     - +0.112
     - none
     - 0 router markers, DRC not run
     - 46.2%
     - ``rc_refit.rst``
   * - R8
     - 86a88c4
     - GDS with decap, keep-out DEF, new RC table and clock root
     - 0 (+0.330)
     - 0
     - +0.096
     - one edge by one track
     - 0 router markers, 0 DRC markers
     - 46.2%
     - ``closure.rst``
   * - W4
     - 86a88c4
     - whole sign-off of R8 with ``--record``, SIGNOFF PASS
     - 0 (+0.330)
     - 0
     - +0.096
     - one edge by one track
     - 0
     - 46.2%
     - ``closure.rst``
   * - R9
     - 4f27ee2
     - GDS, R8 with a skew bound of 0.3 ns for the tree builder
     - 0 (+0.267)
     - 0
     - +0.098
     - none
     - 0 router markers
     - 46.4%
     - ``closure.rst``
   * - W5
     - 4f27ee2
     - sign-off's placement, routing, power, drop and timing of R9 with ``--record``
     - 0 (+0.267)
     - 0
     - +0.098
     - none
     - 0
     - 46.4%
     - ``closure.rst``
   * - W6
     - 30bf9e7
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.0, R9, SIGNOFF PASS
     - 0 (+0.267)
     - 0
     - +0.098
     - none
     - 0
     - 46.4%
     - ``release.rst``
   * - W7
     - 30bf9e7
     - whole sign-off without the release bars on W6's build, SIGNOFF PASS
     - 0 (+0.267)
     - 0
     - +0.098
     - none
     - 0
     - 46.4%
     - ``release.rst``
   * - R10, Q10
     - cc10b5e
     - GDS, six taps at s14.13; sign-off's parasitics, slack, clocks and
       electrical checks, electrical failed on the ``scan_mode`` tree
     - 0 (+0.290)
     - 0
     - +0.102
     - one edge by one track
     - 0 router markers
     - 
     - ``release_1_1_layouts.rst``
   * - R11, Q11
     - 1b6399f
     - GDS with the ``scan_mode`` repair; the same four checks, passed
     - 0 (+0.785)
     - 0
     - +0.102
     - one edge by one track
     - 0 router markers
     - 
     - ``release_1_1_layouts.rst``
   * - R12
     - 1b6399f with a skew bound of 0.4 ns
     - GDS, clock tree deeper than R11's, not signed off
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_1_layouts.rst``
   * - R13, Q13
     - b9f2be6
     - GDS, six taps at s12.10; the same four checks, passed
     - 0 (+0.331)
     - 0
     - +0.094
     - two edges by one track
     - 0 router markers
     - 
     - ``release_1_1_layouts.rst``
   * - W8
     - a216f87
     - ``make signoff SIGNOFF_FLAGS=--record`` on R13, SIGNOFF PASS
     - 0 (+0.331)
     - 0
     - +0.094
     - two edges by one track
     - 0
     - 46.2%
     - ``release_1_1_layouts.rst``
   * - W9
     - 5c7f763
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.1, R13, SIGNOFF PASS
     - 0 (+0.331)
     - 0
     - +0.094
     - two edges by one track
     - 0
     - 46.2%
     - ``release_1_1.rst``
   * - W10
     - 5c7f763
     - W9 again on a machine with an empty build cache, SIGNOFF PASS with
       the same figures
     - 0 (+0.331)
     - 0
     - +0.094
     - two edges by one track
     - 0
     - 46.2%
     - ``release_1_1.rst``
   * - M2
     - e7c8e7c
     - sign-off's mutants check with ``--seed 2``, the RTL of release 1.1
     - 
     - 
     - 
     - 
     - 
     - 
     - this file, section Mutants of another draw
   * - F1
     - d574323
     - ``make mutant-proof``: the M2 survivor can't be seen at the ports,
       10 of 10 jobs as expected
     - 
     - 
     - 
     - 
     - 
     - 
     - this file, section Mutants of another draw
   * - B1
     - 5c7f763
     - cells and workload power by unit and estimator part, on a clean
       rebuild of release 1.1 (SIGNOFF PASS, figures equal to W9's)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``breakdown_1_1.rst``
   * - R14, Q14
     - 81ac2c8
     - GDS, estimator with the shared solve; sign-off's parasitics, slack,
       clocks, electrical, power and drop checks, passed; RTL later found
       to wrap a delta that should saturate
     - 0 (+0.977)
     - 0
     - +0.092
     - 
     - 0 router markers
     - 
     - ``release_1_2_layouts.rst``
   * - R15, Q15
     - 8fc416e
     - GDS, estimator of release 1.2; the same checks but the drop, passed
     - 0 (+0.658)
     - 0
     - +0.103
     - one edge by one track
     - 0 router markers
     - 45.9%
     - ``release_1_2_layouts.rst``
   * - E1
     - 8fc416e
     - ``make estimator-bench`` and ``make estimator-bench-fault``: 3,702
       solves equal to release 1.1's on six seeds, all five changed copies
       fail
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - M3, M4
     - 8fc416e
     - sign-off's mutants check, its own draw and ``--seed 2``, the RTL of
       release 1.2
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - F2, F3
     - 87fe845, a81b5ae
     - ``make mutant-proof``: 10 of 10 jobs as expected, then 15 of 15
       with the proof of M4's survivor in the NCO
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``
   * - W11
     - e9d6378
     - ``make signoff SIGNOFF_FLAGS=--record`` on R15, SIGNOFF PASS
     - 0 (+0.658)
     - 0
     - +0.103
     - one edge by one track
     - 0
     - 45.9%
     - ``release_1_2_layouts.rst``
   * - B2
     - 8fc416e
     - cells and workload power by unit and estimator part on R15, with
       W11's power inputs
     - 
     - 
     - 
     - 
     - 
     - 
     - ``breakdown_1_2.rst``
   * - W12
     - f342773
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout,
       stopped: the lock check refused the two rows of ``tb/pending``
     - 0 (+0.658)
     - 0
     - +0.103
     - 
     - not run
     - 
     - ``release_1_2.rst``
   * - W13
     - 19864b8
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.2, R15, SIGNOFF PASS with the release bars
     - 0 (+0.658)
     - 0
     - +0.103
     - one edge by one track
     - 0
     - 45.9%
     - ``release_1_2.rst``
   * - R16
     - 75fdcc3
     - base layout: release 1.2's RTL and flow with 690 spare cells in 46
       clusters, to GDS
     - 0 (+0.629)
     - 0
     - +0.115
     - 
     - 0
     - 45.8%
     - ``release_1_3.rst``
   * - W14
     - 59dfbd5
     - ``make signoff SIGNOFF_FLAGS=--record`` on R16 in a clean clone,
       SIGNOFF PASS, 11 of 11 project steps; two earlier starts stopped
     - 0 (+0.629)
     - 0
     - +0.115
     - 
     - 0
     - 45.8%
     - ``release_1_3.rst``
   * - C1
     - 21d6dfc
     - the six rate clipped scenarios alone on release 1.2's RTL (6 of 6
       fail) and on the new RTL (6 of 6 pass)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - M5, M6
     - 21d6dfc
     - mutants on the release 1.3 RTL, sign-off's draw and ``--seed 2``,
       and coverage
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_3.rst``
   * - R17
     - 45c938d
     - metal-only ECO of R16 from five spare cells, the ECO check and its
       bad copies, sign-off's checks but DRC on the working build
     - 0 (+0.629)
     - 0
     - +0.115
     - 
     - 0 (router)
     - 45.8%
     - ``release_1_3.rst``
   * - W15
     - 4655697
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout, R16
       and R17 built, SIGNOFF FAIL on the record of the exceptions'
       coverage alone, and the project's RC correlation failed on the
       ECO's endpoint; 12 of 14 project steps passed
     - 0 (+0.629)
     - 0
     - +0.115
     - 
     - 0
     - 45.8%
     - ``release_1_3.rst``
   * - W16
     - 44a2f74
     - the same, stopped in its first steps once W15's second failure was
       found
     - 
     - 
     - 
     - 
     - not run
     - 
     - ``release_1_3.rst``
   * - W17
     - 8ccb655
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.3, R16 and R17 built, SIGNOFF PASS with the release bars
       on R17
     - 0 (+0.629)
     - 0
     - +0.115
     - 
     - 0
     - 45.8%
     - ``release_1_3.rst``
   * - V0 to V17
     - working trees from c4f2876 to 1912925
     - clock tree trials of release 1.4: the tree and the global route of
       one placement each, in layout variants of their own
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_4.rst``
   * - Y1 to Y6
     - working trees from c4f2876 to 1912925
     - ``signoff run --only`` on the trial layouts V1, V10, V12, V11, V13
       and V17: slack, clocks, electrical and power (IR on Y1 and Y4 too)
     - 0 (+0.416 to +1.402)
     - 0
     - +0.069 to +0.102
     - 
     - not run
     - 
     - ``release_1_4.rst``
   * - M7, M8
     - 74fefb9
     - mutants on the release 1.4 RTL, sign-off's draw with coverage and
       ``--seed 2``
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_4.rst``
   * - R18
     - 040ac03
     - base layout from the release 1.4 RTL, regional copies of the clock
       gates; its pin placer moved 135 of the 160 signal pins
     - 0 (+0.781)
     - 0
     - +0.085
     - 
     - 0
     - 45.7%
     - ``release_1_4.rst``
   * - W18
     - 040ac03
     - ``make signoff SIGNOFF_FLAGS=--record`` on R18 in a clean clone,
       SIGNOFF PASS, 12 of 12 project steps
     - 0 (+0.781)
     - 0
     - +0.085
     - 
     - 0
     - 45.7%
     - ``release_1_4.rst``
   * - R19
     - aae74da
     - R18's flow with release 1.3's pins fixed and the early leaves of
       the tree trimmed, to GDS
     - 0 (+0.883)
     - 0
     - +0.099
     - 
     - 0
     - 46.0%
     - ``release_1_4.rst``
   * - W19
     - aae74da
     - ``make signoff SIGNOFF_FLAGS=--record`` on R19 in a clean clone,
       SIGNOFF PASS, 12 of 12 project steps, hand-off views and their bad
       copies
     - 0 (+0.883)
     - 0
     - +0.099
     - 
     - 0
     - 46.0%
     - ``release_1_4.rst``
   * - W20
     - 897a323
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.4, R19 built at its recorded hash, SIGNOFF PASS with the
       release bars, 12 of 12 project steps, hand-off views and their bad
       copies
     - 0 (+0.883)
     - 0
     - +0.099
     - 
     - 0
     - 46.0%
     - ``release_1_4.rst``
   * - T0 to T8
     - working trees between 61324c2 and d2e7bb0
     - speed grade trials of release 1.5 at 11.111 ns: synthesis, the tree
       and the global route, each in a copy of the working tree or a
       layout variant of its own
     - 0 (+0.689 to +1.091)
     - 0
     - 
     - 
     - 
     - 46.3% to 46.8%
     - ``release_1_5.rst``
   * - Z1 to Z4
     - working trees between 61324c2 and d2e7bb0
     - ``signoff run --only`` on the routed trials T0 (Z1 at 90 MHz, Z2 at
       80 MHz), T3 (Z3) and T6 (Z4): slack, clocks, constraints and power
     - 0 (+0.669 to +2.096)
     - 0
     - +0.089 to +0.101
     - 
     - not run
     - 
     - ``release_1_5.rst``
   * - R20
     - d2e7bb0
     - base layout of both speed grades, built at 11.111 ns from a netlist
       synthesized for 12.5 ns, clock gates copied over 800 um or 400
       registers, to GDS
     - 0 (+0.921 at 11.111 ns, +1.848 at 12.5 ns)
     - 0
     - +0.096
     - 
     - 0
     - 46.4%
     - ``release_1_5.rst``
   * - W21
     - d2e7bb0
     - ``make signoff SIGNOFF_FLAGS=--record`` on R20 in a clean clone,
       SIGNOFF PASS at both grades, 13 of 13 project steps; hand-off views
       with 1 failed item under d2e7bb0's check, 0 under 54967e3's
     - 0 (+0.921 at 11.111 ns, +1.848 at 12.5 ns)
     - 0
     - +0.096
     - 
     - 0
     - 46.4%
     - ``release_1_5.rst``
   * - W22
     - 54967e3
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.5, R20 built at its recorded hash, SIGNOFF PASS with the
       release bars at both grades, 13 of 13 project steps, hand-off views
       and their 16 bad copies
     - 0 (+0.921 at 11.111 ns, +1.848 at 12.5 ns)
     - 0
     - +0.096
     - 
     - 0
     - 46.4%
     - ``release_1_5.rst``
   * - C0 to C5
     - 23f10e6 (settings of each trial in the implementation notes)
     - global route of the compact derivative at 12.5 ns
     - 0 (+0.312 to +1.421)
     - 0
     - 
     - 2,794, 24, 14, 9, 23, 63
     - 
     - 61.2% to 61.5%
     - ``release_1_6.rst``
   * - C6
     - 23f10e6
     - compact derivative, trial C3 with its pins fixed and a decap band of
       27.2 um, to GDS
     - 0 (+1.308 at 12.5 ns)
     - 0
     - +0.091
     - 9 (global route)
     - 0
     - 61.2%
     - ``release_1_6.rst``
   * - W23
     - 23f10e6
     - ``make VARIANT=compact signoff-steps SIGNOFF_FLAGS=--record`` on C6
       in the working tree, SIGNOFF PASS for ``tavira_tr_compact``, 12 of
       12 project steps; hand-off views 0 failed, 20 bad views failing
     - 0 (+1.308)
     - 0
     - +0.091
     - 
     - 0
     - 61.2%
     - ``release_1_6.rst``
   * - W24
     - 35f99a8
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       35f99a8: R20 and C6 built at their recorded hashes, SIGNOFF PASS
       with the release bars for ``tavira_tr``, ``tavira_tr_90`` and
       ``tavira_tr_compact``, 13 and 12 project steps, lock, hand-off views
       of both layouts
     - 0 (R20: +1.848 at 12.5 ns, +0.921 at 11.111 ns; C6: +1.308)
     - 0
     - +0.096, +0.091
     - 
     - 0
     - 46.4%, 61.2%
     - ``release_1_6.rst``
   * - W25
     - 4b6c078
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.6 with the mended coefficient generator: as W24, every
       figure equal to W24's, run times aside (2 h 0 min)
     - 0 (R20: +1.848 at 12.5 ns, +0.921 at 11.111 ns; C6: +1.308)
     - 0
     - +0.096, +0.091
     - 
     - 0
     - 46.4%, 61.2%
     - ``release_1_6.rst``
   * - R21, C7
     - f92cc37
     - R20 and C6 from their placements, hold repaired with the hold-fix
       list's delay cells freed, other buffers still free, to GDS
     - 0 (R21: +1.977 at 12.5 ns, +1.041 at 11.111 ns; C7: +1.430)
     - 0
     - +0.075, +0.092
     - 3, 4 (global route)
     - 0
     - 46.4%, 61.2%
     - ``hold_repair.rst``
   * - W26
     - f92cc37
     - ``make signoff SIGNOFF_FLAGS=--record`` on R21 and C7 in a clean
       clone, SIGNOFF PASS for all three configurations, 14 and 13 project
       steps, lock and hand-off passed; superseded by R22 and C8
     - 0
     - 0
     - +0.075, +0.092
     - 
     - 0
     - 46.4%, 61.2%
     - ``hold_repair.rst``
   * - R22, C8
     - 7ac2c66
     - as R21 and C7 with every other buffer barred for hold repair, to
       GDS
     - 0 (R22: +1.913 at 12.5 ns, +0.948 at 11.111 ns; C8: +1.384)
     - 0
     - +0.094, +0.096
     - 1, 12 (global route)
     - 0
     - 46.4%, 61.2%
     - ``hold_repair.rst``
   * - W27
     - 7ac2c66
     - ``make signoff SIGNOFF_FLAGS=--record`` on R22 and C8 in a clean
       clone, SIGNOFF PASS for ``tavira_tr``, ``tavira_tr_90`` and
       ``tavira_tr_compact``, 14 and 13 project steps, lock and both
       hand-offs passed (71 min)
     - 0 (R22: +1.913 at 12.5 ns, +0.948 at 11.111 ns; C8: +1.384)
     - 0
     - +0.094, +0.096
     - 
     - 0
     - 46.4%, 61.2%
     - ``hold_repair.rst``
   * - W28
     - 101672d
     - ``make signoff SIGNOFF_FLAGS=--release`` from a clean checkout of
       release 1.7: R22 and C8 at their recorded hashes, SIGNOFF PASS with
       the release bars for all three configurations, 14 and 13 project
       steps, lock, hand-off views of both layouts; every figure equal to
       W27's, run times aside (61 min)
     - 0 (R22: +1.913 at 12.5 ns, +0.948 at 11.111 ns; C8: +1.384)
     - 0
     - +0.094, +0.096
     - 
     - 0
     - 46.4%, 61.2%
     - ``hold_repair.rst``
   * - CI
     - a81b5ae, f342773, 19864b8, 7b5156d, 4655697, 8ccb655, dc2987f,
       040ac03, aae74da, 897a323, 04e5212, 54967e3, 34ad710, bd058c8,
       bb5b714, 7a4a4b2, 804fa73, 7ac2c66
     - ``.ci/run`` in clean clones with an empty home folder: 10 passed;
       8 passed and 2 failed on the lock check of ``tb/pending``'s rows;
       10 passed; 10 passed; 12 passed; 12 passed; 12 passed; 15 passed and
       1 failed on the proofs' missing clock gate model; 16 passed; 16
       passed; 16 passed; 16 passed (11 min 48 s); 16 passed (11 min 45 s);
       16 passed and 1 failed of 17 on bd058c8 and bb5b714 (15 min 23 s
       and 15 min 6 s), where the coefficient generator's check fails on
       this machine (``release_1_6.rst``); 17 passed (13 min 34 s) once the
       generator was mended; 17 passed (15 min 43 s); 17 passed (11 min
       10 s)
     - 
     - 
     - 
     - 
     - 
     - 
     - ``release_1_2.rst``

``signoff.csv`` is written by ``signoff run --record`` and holds the main
figures that later whole runs are compared with. Run W1 wrote it, run W2R
renewed it from R6 with the checks that give those figures, run W4 wrote it
again from R8, run W5 renewed it from R9, run W8 wrote it from R13,
the layout of release 1.1, run W11 from R15, the layout of release 1.2,
run W14 from R16, run W18 from R18, run W19 from R19, the layout of
release 1.4, and run W21 from R20, the layout of release 1.5, with the
figures of both speed grades under their names ``tavira_tr`` and
``tavira_tr_90``. Run W23 added the compact derivative's figures from C6
under ``tavira_tr_compact``, and run W27 wrote all three again from R22
and C8. The messages of commits b111038 and 040ac03 call the short
sign-off runs of release 1.4 Q1 to Q5; the records name them Y1 to Y4,
since Q1 to Q15 name earlier runs.

Runs Q1 to Q3 are short sign-off runs on R1, R3 and R4 with ``--only``,
described in ``route_first.rst``. ``tavira_tr_routed.png`` shows layout R22
with its signal wires hidden: the macros, the logic cells, the decap, the
spare clusters, the met4 and met5 supply straps, the pins on each edge and
the keep-out, with a legend drawn in. ``tavira_tr_clock.png`` shows R22's
``core_clk`` tree by level over the floorplan. ``tavira_tr_base.png`` and
``tavira_tr_compact_placed.png``, ``tavira_tr_compact_routed.png``,
``tavira_tr_compact_clock.png`` and ``tavira_tr_compact_congestion.png``
show the compact derivative: the placement of C6, which C8 shares, layout
C8, its tree and its global route's demand over capacity. ``tavira_tr_base.png`` and
``tavira_tr_eco.png`` show layout R16 with its clusters and the ECO of R17,
as release 1.3 recorded them.

Six merge commits on ``main`` (584e526, b810f07, de370b7, 223b9d6, 42e99c1
and 96592d4) carry only the default message, which names the folder of
the branch. What each brought in:

.. list-table::
   :header-rows: 1

   * - Merge
     - Change
     - What it gained
   * - 584e526
     - routed picture with macros, cells, straps, pins, keep-out and legend
     - a layout picture that shows the floorplan's parts
   * - b810f07
     - clock tree root at the clock pin, no distance limit for the tree
       builder
     - 0.1 ns less insertion delay at ``ss_100C_1v60`` (run C1)
   * - de370b7
     - decap before detailed routing, and its section of the
       implementation guide
     - 5.5 nF of decap with DRC, antennas and routing clean (run D1)
   * - 223b9d6
     - RC table with one set of layer values for every corner, resistance
       from the rules' tables, one capacitance factor
     - RC correlation's worst difference on R7 from 0.574 ns (over the
       limit) with the old table to 0.167 ns
   * - 42e99c1
     - record of the RC table refit
     - the cause and the check of the new table on record
   * - 96592d4
     - DRC and slack of the decap trial in the implementation guide
     - the trial's figures beside R6's

These merges are part of the history that release 1.0 (commit 30bf9e7)
was built on, so their messages stay as they are: a new message would give
every later commit, and release 1.0 itself, a new commit name. Later side
branches were brought onto ``main`` as plain commits, each with its own
message.

Mutants of another draw
-----------------------

Run M2 is ``signoff run signoff/tavira_tr.toml --only mutants --seed 2``
on commit e7c8e7c, whose RTL and bench are those of release 1.1: the bench
against a draw other than sign-off's own. It passed both bars, in 242 s on
4 cores. Of all mutants 29 of 30 were caught (96.7%, bar 85%); of the
control mutants 20 of 20 (bar 70%), one more being proved equivalent by
sign-off. In each draw sign-off set one mutant aside and drew another
(numbers 16 and 103 of ``mutants/mutants.csv``: an SRAM's read select held
on), because it changes only a RAM's idle pins or unused reads.

The one survivor, number 13, inverts the condition of the status unit's
register ``weight_short`` (``rtl/status_unit.sv`` line 39), which holds the
slope estimator's low-weight flag for the header word of the status
packet: the mutant loads ``weight_low`` in every cycle but the one of
``solve_valid``. Sign-off did not prove it equivalent and no test catches
it. The project's proof (``make mutant-proof``, described in *Tavira-TR
netlist checks*, section Proof of the status unit's surviving mutant) shows
why. On the RTL of release 1.1, which later commits leave unchanged:

* the status unit and the mutant give the same outputs under three
  conditions at their inputs: the NCO load follows ``solve_valid`` by one
  cycle, ``weight_low`` does not change into a cycle of ``solve_valid``,
  and two solves are at least four cycles apart (proved);
* the loop filter keeps the first and the slope estimator the second,
  whatever their inputs (proved);
* the block keeps the third, whatever its ports receive (proved).

Without the third condition the mutant can be seen: a solve three cycles
after the one before starts a packet while the last word of the previous
one goes out, the header then leaves one cycle after the NCO load, and the
mutant has loaded a newer ``weight_low`` by then. The block can't do that
because the tone pipeline holds the tone link from a symbol's last tone
until that symbol's correction, which ends with its status packet, is in
effect.

Run F1 is ``make mutant-proof`` on commit d574323: every job gave the
verdict it must, 10 of 10, in 51 min 32 s. The ``spacing`` proof took
2,961 s of that; a run of that job alone on the same commit, beside it,
took 839 s. The proofs are of the RTL in functional mode after one reset
of both domains, with the models and cuts that *Tavira-TR netlist checks*
lists; resets in mid-run, scan mode and the netlist are outside them.

The equivalence checker gave no answer on this mutant in three runs
(``tools/README.rst``), which is why the proof uses SymbiYosys.
