Release 1.2
===========

Release 1.2 is commit 19864b8, layout R15. It differs from release 1.1
(commit 5c7f763, layout R13) in the slope estimator alone, whose function
at its ports is unchanged (*Tavira-TR specification*, sections Slope
estimator and Solve schedule, and rows B1 to B4 of *Tavira-TR design
review*). Run W13 is ``make signoff`` in a fresh clone of that commit, with
an empty home folder, on 8 threads, with ``SIGNOFF_FLAGS=--release`` so
that its whole sign-off run is ``signoff run signoff/tavira_tr.toml
--release``. The clone built synthesis, the layout and the GDS from the
committed files and ran every project check beside the sign-off command.
The hand-off views were built and checked in the same clone afterwards.
The clone's final DEF is that of R15, which run W11 signed off with
``--record`` in the working build.

Commands
--------

.. code-block:: text

   git clone REPOSITORY tavira_tr && cd tavira_tr && git checkout 19864b8
   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-fault

Sign-off
--------

The verdict is SIGNOFF PASS with the release bars, and the run's
``report.json`` records ``"release": true``. The record check found the
run's main figures within 2% of ``signoff.csv``, which run W11 wrote from
the same layout, and of the report's 89 figures all but the rtl check's
simulation time equal W11's. The lock check passed on the locked files
with their pending list, and ``signoff/pending`` holds the project's own
two rows.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         3 of 3 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 16 s
   PASS  bench        16 of 16 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 26 s
   PASS  structure    6 of 6 items passed, 56 s
   PASS  crossings    10 of 10 items passed, 143 s
   PASS  mutants      2 of 2 items passed, 163 s
   PASS  equiv        6 of 6 items passed, 177 s
   PASS  grid         7 of 7 items passed, 218 s
   PASS  parasitics   3 of 3 items passed, 238 s
   PASS  electrical   19 of 19 items passed, 240 s
   PASS  slack        45 of 45 items passed, 244 s
   PASS  antenna      1 of 1 items passed, 252 s
   PASS  corners      12 of 12 items passed, 269 s
   PASS  macros       11 of 11 items passed, 270 s
   PASS  gatesim      24 of 24 items passed, 317 s
   PASS  constrained  19 of 19 items passed, 366 s
   PASS  clocks       16 of 16 items passed, 366 s
   PASS  exceptions   3 of 3 items passed, 374 s
   PASS  sdc          23 of 23 items passed, 374 s
   PASS  placement    4 of 4 items passed, 415 s
   PASS  power        4 of 4 items passed, 458 s
   PASS  routing      6 of 6 items passed, 610 s
   PASS  ir           2 of 2 items passed, 755 s
   PASS  rtl          7 of 7 items passed, 757 s
   PASS  lvs          11 of 11 items passed, 1566 s
   PASS  drc          3 of 3 items passed, 3101 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=2056 bench_resample_cycles=4096 synth_cells=38930 die_area_um2=5.9008e+06 core_area_um2=5.8462e+06 cell_area_um2=4.9403e+05 wire_length_um=2.3987e+06 power_mw=108.13 period_ns=12.5 setup_slack_ns=0.65818 hold_slack_ns=0.10257 timed_endpoints=24246 exceptions=22 excepted_endpoints=1276 max_delays_ns=12.5
   SIGNOFF PASS tavira_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

The project's own steps of ``make signoff`` in the same clone:

.. code-block:: text

   Capture clock: pass at slow, every capture flop clocked no later than its clk1
   Capture clock: pass at fast, every capture flop clocked no later than its clk1
   Capture clock: pass at slow, every capture flop clocked no later than its clk1
   Capture clock: pass at fast, every capture flop clocked no later than its clk1
   Capture fault: the check fails as it should
   check_floorplan: pass
   test_check_floorplan: pass
   scan_shift: PASS, every chain shifts its pattern out after exactly its length (2 s)
   test_scan_shift: PASS, all 3 bad netlists failed
   xcheck: PASS, no control output unknown through both resets and each alone (2 s)
   test_xcheck: PASS, all 3 bad netlists failed
   scan_shift: PASS, every chain shifts its pattern out after exactly its length (3 s)
   xcheck: PASS, no control output unknown through both resets and each alone (1 s)
   RC correlation: worst difference 0.145 ns at u_loop_filter.nco_rate[3]$_DFFE_PP0P_/D (0.965 against 1.110), limit 0.500
   RC correlation: median difference 0.033 ns, limit 0.125 (median of global route less extracted -0.020)
   RC correlation: pass
   Stage margins: pass
   RC correlation fault: the check fails as it should
   Stage margins fault: the check fails as it should
   11 passed, 0 failed

The first pair of capture clock lines is the check on the clock tree
stage, the second on the final layout.

The hand-off in the same clone:

.. code-block:: text

   Hand-off: 21 views in build/handoff/views
   PASS  GDS: no shape in the keep-out corner on any of its 51 layers, 532 cells flattened
   PASS  sign-off: verdict PASS
   Hand-off check: 0 failed
   Hand-off fault pin: the check fails as it should on a LEF without dm_valid
   Hand-off fault keepout-obs: the check fails as it should on a LEF with a via2 obstruction in the keep-out corner
   Hand-off fault keepout-pin: the check fails as it should on a LEF with a VDD pin shape in the keep-out corner
   Hand-off fault keepout-gds: the check fails as it should on a GDS with a standard cell placed in the keep-out corner
   Hand-off fault corner: the check fails as it should on a fast view with the slow clock-to-output

Run time
--------

``make signoff`` took 58 min 18 s of wall time (3,498 s), from 16:37 to
17:36 UTC on 21 December 2026, most of it in the sign-off command's DRC
and LVS, which run beside its other checks. ``make handoff`` and ``make
handoff-fault`` took under three minutes together.

Run W12, stopped
----------------

Run W12 was the same run on commit f342773, which listed the estimator's
two missed cell targets in ``tb/pending``. Its clone held the locked files
without the locked pending list, and there a locked bench without one
counts as an empty list, so sign-off's lock check refused both rows:

.. code-block:: text

   FAIL  lock         2 of 3 items passed, 0 s
           fail pending: 2 pending rows are not on the locked list: estimator-cells, solve-cells

The run was stopped before its DRC and LVS had ended, when 27 checks had
passed, among them the record check against W11's ``signoff.csv``. CI on the same commit failed on the same check, in
``ci-signoff`` and ``ci-early`` (8 passed, 2 failed). Commit 19864b8 moved
the rows to ``signoff/pending``, whose lock check passes with and without
the locked pending list, and is the release commit. Its synthesized netlist
and final DEF are byte for byte those of W12's clone and of R15.

Targets
-------

Every figure is the run's own, at the limits of the specification. Setup
is at ``ss_100C_1v60`` and hold at ``ff_n40C_1v95``, with 5% derates on
extracted wires. The last column is release 1.1's run W9.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - W13, release 1.2
     - W9, release 1.1
   * - Setup, ``core_clk`` and ``afe_clk``, ``func``
     - 0 ns slack
     - +0.658 ns
     - +0.331 ns
   * - Hold, both modes
     - 0 ns slack
     - +0.103 ns
     - +0.094 ns
   * - Setup in ``shift`` (20 MHz)
     - 0 ns slack
     - +7.48 ns
     - +7.73 ns
   * - Static drop per rail from the met5 pins
     - 1.5%
     - 0.88% ``VDD``, 0.98% ``VSS`` (17.6 mV)
     - 0.87% ``VDD``, 0.98% ``VSS`` (17.6 mV)
   * - DRC, LVS, antennas, router
     - clean
     - 0 markers, clean, clean, 0
     - 0 markers, clean, clean, 0
   * - Port registers from the mean clock arrival
     - 0.5 ns
     - 133 ps
     - 204 ps
   * - Clock-pin slew at ``tt_025C_1v80``
     - 150 ps
     - 110 ps
     - 122 ps
   * - ``symbol_cycles``, ``resample_cycles``
     - 2,100, 4,140
     - 2,056, 4,096
     - 2,056, 4,096
   * - Tone in to equalized tone out, last tone to ``fft_tone_ready``
     - 9 and 36 cycles
     - 8 and 35 cycles
     - 8 and 33 cycles
   * - Outline (``die_area_um2``)
     - 5,900,760 um2
     - 5,900,759 um2
     - 5,900,759 um2
   * - Cells after synthesis
     - 74,000
     - 38,930
     - 42,914
   * - Mutants, control mutants, lines, branches
     - 85%, 70%, 90%, 90%
     - 96.7%, 100%, 96.3%, 92.5%
     - 100%, 100%, 96.3%, 92.3%
   * - RC correlation, worst and median
     - 0.5 ns, 0.125 ns
     - 0.145 ns, 0.033 ns
     - 0.150 ns, 0.036 ns
   * - Read-data capture clock before ``clk1``
     - 0 ns
     - 0.59 ns early (slow), 0.24 ns early (fast)
     - 0.66 ns early (slow), 0.25 ns early (fast)
   * - Workload power, logic without the macros
     - below release 1.1's
     - 33.47 mW
     - 34.49 mW

The bench figures are those of the sign-off's bench: the largest tone
latency and correction hold over its runs, and ``symbol_cycles`` and
``resample_cycles`` of the ``workload`` and ``throughput`` runs. Power on
the workload run was 108.1 mW at ``tt_025C_1v80``, 74.7 mW of it in the
macros and 9.4 mW in the clock network, and the logic's share is from run
B2. The ``core_clk`` registers see their clock 3.74 ns after the pin at
``ss_100C_1v60``, 2.08 ns at ``tt_025C_1v80`` and 1.39 ns at
``ff_n40C_1v95``.

Verification of the estimator
-----------------------------

*Unit bench (run E1, commit 8fc416e).* ``make estimator-bench`` ran the
estimator beside release 1.1's on six seeds, 617 solves a seed, and every
solve's delta and flags were equal: 3,702 solves in 26 s. Release 1.1
answers 15 cycles after ``update_last`` and release 1.2 17 cycles, in every
symbol. ``make estimator-bench-fault`` made five changes to copies of the
estimator, and the bench failed on each. On commit 81ac2c8 the bench had
failed on all six seeds, with 452 solves where release 1.1 saturated a
delta between 2**31 and 2**32 and the new RTL wrapped it, which commit
8fc416e fixed.

.. code-block:: text

   estimator: PASS, 6 runs, 3702 solves compared (26 s)
   estimator: PASS, all 5 changed copies of the estimator fail the bench (21 s)

*Mutants (runs M3 and M4, commit 8fc416e).* Sign-off's own draw caught 29
of 30 and 20 of 20 in control logic. Its survivor, which the block bench does
not catch, holds bit 3 of the shift at 1 in the delta's overflow mask,
and the unit bench fails on it (its fifth changed copy).
The draw with ``--seed 2`` caught 29 of 30 and 19 of 20. Its survivors are
number 13, on the status unit's ``weight_short`` (release 1.1's survivor
of the same draw), and number 93, which holds the NCO's ``load`` at 1 for
``rate_now``.

.. code-block:: text

   note: survivor 6 (all): rtl/slope_estimator.sv:418: u_slope_estimator.drift_shift[3] stuck at 1 in 'int'(drift_shift) + 31', in the logic of u_slope_estimator.above_output (Yosys's $add, pin A, bit 3 of 6)
   note: survivor 13 (all): rtl/status_unit.sv:39: u_slope_estimator.solve_valid inverted as the condition of 'if (solve_valid) begin', in the logic of u_status_unit.weight_short
   note: survivor 93 (control): rtl/resampler_nco.sv:46: u_resampler.u_nco.load stuck at 1 as the condition of 'if (load) begin', in the logic of u_resampler.u_nco.rate_now

*Proofs (runs F2 and F3).* ``make mutant-proof`` gave 10 of 10 jobs as
expected on commit 87fe845. With the new estimator, whose solve is stepped
by one state register, the block-level spacing job passed in 3 s, against
14 to 49 minutes with release 1.1's, so ``make ci`` now runs every job.
Commit a81b5ae added the proof that survivor 93 can't be seen at the
ports, and the run gave 15 of 15 as expected in 113 s
(``tests/README.rst``).

*CI.* ``.ci/run`` in a clean clone of commit a81b5ae with an empty home
folder: 10 passed, 0 failed, in 10 min 27 s. On commit f342773 it failed
the lock check in two steps (run W12, above), and on the release commit
19864b8, in a clean clone whose locked files held no pending list, it gave
10 passed, 0 failed, in 11 min 28 s, and on commit 7b5156d, which adds
records only, 10 passed, 0 failed, in 10 min 34 s.

Not run
-------

* Sign-off found nothing to judge in four checks: ``frozen`` (nothing is
  frozen), ``rebuilt`` (no committed view is rebuilt), ``levels`` (no
  hardened block) and ``faults`` (no fault of the project's own).
* The estimator's targets of 10,000 cells and 1,500 cells for its solve are
  missed (14,660 and 4,551) and listed in ``signoff/pending``.
* The rtl check rests 908 of its 16,778 compare points on 20,000 random
  cycles, not on a proof.
* Density rules are not checked and no metal fill is added.
* Power and static drop rest on the SRAMs' typical-only views and on the
  specification's macro powers, which sign-off adds to Liberty's, and every
  slack through a macro is an estimate on the typical view with a 10%
  derate.
* The workload's symbols are about 2,090 cycles apart, so the estimator's
  saving at the specification's symbol of 20,000 cycles was not measured.
