Release 1.1
===========

Release 1.1 is commit 5c7f763, layout R13. It differs from release 1.0
(commit 30bf9e7, layout R9) in the Farrow resampler alone: six taps with
the minimax coefficient table at s12.10 in place of four taps with the
released table (*Tavira-TR specification*, section Farrow resampler), and
in one flow step, which now also repairs the slew of the ``scan_mode``
tree (run record *Release 1.1 layouts*). Run W9 is ``make signoff`` in a
fresh clone of that commit, with an empty home folder, on 8 threads, with
``SIGNOFF_FLAGS=--release`` so that its whole sign-off run is ``signoff run
signoff/tavira_tr.toml --release``. The clone built synthesis, the layout
and the GDS from the committed files and ran every project check beside
the sign-off command. The hand-off views were built and checked in the same
clone afterwards. The clone's final DEF is that of R13, which run W8 signed
off with ``--record`` in the working build.

Commands
--------

.. code-block:: text

   git clone REPOSITORY tavira_tr && cd tavira_tr && git checkout 5c7f763
   make signoff SIGNOFF_FLAGS=--release
   make handoff
   make handoff-fault

Sign-off
--------

The verdict is SIGNOFF PASS with the release bars, and the run's
``report.json`` records ``"release": true``. The record check found the
run's main figures within 2% of ``signoff.csv``, which run W8 wrote from
the same layout.

.. code-block:: text

   N/A   frozen       the configuration freezes nothing
   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   PASS  design       14 of 14 items passed, 4 s
   PASS  size         2 of 2 items passed, 20 s
   PASS  bench        16 of 16 items passed, 23 s
   PASS  coverage     3 of 3 items passed, 30 s
   PASS  structure    6 of 6 items passed, 67 s
   PASS  crossings    10 of 10 items passed, 167 s
   PASS  mutants      2 of 2 items passed, 170 s
   PASS  equiv        6 of 6 items passed, 224 s
   PASS  grid         7 of 7 items passed, 264 s
   PASS  parasitics   3 of 3 items passed, 287 s
   PASS  electrical   19 of 19 items passed, 289 s
   PASS  antenna      1 of 1 items passed, 289 s
   PASS  slack        45 of 45 items passed, 294 s
   PASS  macros       11 of 11 items passed, 317 s
   PASS  corners      12 of 12 items passed, 327 s
   PASS  gatesim      24 of 24 items passed, 438 s
   PASS  constrained  19 of 19 items passed, 511 s
   PASS  clocks       16 of 16 items passed, 511 s
   PASS  exceptions   3 of 3 items passed, 522 s
   PASS  sdc          23 of 23 items passed, 524 s
   PASS  placement    4 of 4 items passed, 582 s
   PASS  power        4 of 4 items passed, 599 s
   PASS  routing      6 of 6 items passed, 766 s
   PASS  ir           2 of 2 items passed, 1058 s
   PASS  rtl          7 of 7 items passed, 1109 s
   PASS  lvs          11 of 11 items passed, 1951 s
   PASS  drc          3 of 3 items passed, 3754 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        3 of 3 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   PASS  record       17 of 17 items passed, 0 s
   figures: bench_symbol_cycles=2056 bench_resample_cycles=4096 synth_cells=42914 die_area_um2=5.9008e+06 core_area_um2=5.8462e+06 cell_area_um2=5.2578e+05 wire_length_um=2.567e+06 power_mw=109.15 period_ns=12.5 setup_slack_ns=0.33132 hold_slack_ns=0.094171 timed_endpoints=25126 exceptions=22 excepted_endpoints=1264 max_delays_ns=12.5
   SIGNOFF PASS tavira_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults

Project checks
--------------

.. code-block:: text

   Capture clock: pass at slow, every capture flop clocked no later than its clk1
   Capture clock: pass at fast, every capture flop clocked no later than its clk1
   Capture clock: pass at slow, every capture flop clocked no later than its clk1
   Capture clock: pass at fast, every capture flop clocked no later than its clk1
   Capture fault: the check fails as it should
   check_floorplan: pass
   test_check_floorplan: pass
   scan_shift: PASS, every chain shifts its pattern out after exactly its length (4 s)
   test_scan_shift: PASS, all 3 bad netlists failed
   xcheck: PASS, no control output unknown through both resets and each alone (2 s)
   test_xcheck: PASS, all 3 bad netlists failed
   scan_shift: PASS, every chain shifts its pattern out after exactly its length (4 s)
   xcheck: PASS, no control output unknown through both resets and each alone (3 s)
   RC correlation: worst difference 0.150 ns at u_slope_estimator.u_cordic.g_stage[2].g_x_whole.x_reg[23]$_DFF_P_/D (0.884 against 1.034), limit 0.500
   RC correlation: median difference 0.036 ns, limit 0.125 (median of global route less extracted -0.034)
   RC correlation: pass
   Stage margins: pass
   RC correlation fault: the check fails as it should
   Stage margins fault: the check fails as it should
   11 passed, 0 failed

The first pair of capture clock lines is the check on the clock tree
stage, the second on the final layout. The hand-off in the same clone:

.. code-block:: text

   Hand-off: 21 views in build/handoff/views
   PASS  GDS: no shape in the keep-out corner on any of its 51 layers, 520 cells flattened
   PASS  sign-off: verdict PASS
   Hand-off check: 0 failed
   Hand-off fault pin: the check fails as it should on a LEF without dm_valid
   Hand-off fault keepout-obs: the check fails as it should on a LEF with a via2 obstruction in the keep-out corner
   Hand-off fault keepout-pin: the check fails as it should on a LEF with a VDD pin shape in the keep-out corner
   Hand-off fault keepout-gds: the check fails as it should on a GDS with a standard cell placed in the keep-out corner
   Hand-off fault corner: the check fails as it should on a fast view with the slow clock-to-output

Run time
--------

``make signoff`` took 69 min 42 s of wall time (182 min of user time), from
07:12 to 08:22 UTC on 21 December 2026, most of it in the sign-off
command's DRC (63 min) and LVS (33 min), which run beside its other checks.
``make handoff`` took 41 s.

Run W10, the release rebuilt on a new machine
---------------------------------------------

Run W10 repeated W9 on a machine whose build cache was empty: ``make
signoff SIGNOFF_FLAGS=--release``, ``make handoff`` and ``make
handoff-fault`` in a fresh clone of commit 5c7f763, with an empty home
folder, on 8 threads. The verdict is again SIGNOFF PASS with the release
bars (30 passed, 4 not applicable, record 17 of 17), with every project
check passed (11 passed, 0 failed), the hand-off check at 0 failed and
all five bad views failing. ``make signoff`` took 66 min 37 s, from 10:05
to 11:12 UTC on 21 December 2026. Every figure of ``signoff.csv`` came out
equal to W9's to the last digit that the file keeps (setup 0.331323 ns,
hold 0.094171 ns, 109.15 mW, 42,914 cells, 2,566,986 um of wire), and so
did the static drop (0.87361% and 0.97689%), the port registers' distance
from the mean arrival (0.20358 ns) and the clock slew (122.04 ps). Only
the checks' run times differ: DRC ended at 3,563 s and LVS at 1,873 s.

Targets
-------

Every figure is the run's own, at the limits of the specification. Setup
is at ``ss_100C_1v60`` and hold at ``ff_n40C_1v95``, with 5% derates on
extracted wires. The last column is release 1.0's run W6.

.. list-table::
   :header-rows: 1

   * - Target
     - Limit
     - W9, release 1.1
     - W6, release 1.0
   * - Setup, ``core_clk`` and ``afe_clk``, ``func``
     - 0 ns slack
     - +0.331 ns
     - +0.267 ns
   * - Hold, both modes
     - 0 ns slack
     - +0.094 ns
     - +0.098 ns
   * - Setup in ``shift`` (20 MHz)
     - 0 ns slack
     - +7.73 ns
     - +8.70 ns
   * - Static drop per rail from the met5 pins
     - 1.5%
     - 0.87% ``VDD``, 0.98% ``VSS`` (17.6 mV)
     - 0.87% ``VDD``, 0.98% ``VSS`` (17.6 mV)
   * - DRC, LVS, antennas, router
     - clean
     - 0 markers, clean, clean, 0
     - 0 markers, clean, clean, 0
   * - Port registers from the mean clock arrival
     - 0.5 ns
     - 204 ps
     - 66 ps
   * - Clock-pin slew at ``tt_025C_1v80``
     - 150 ps
     - 122 ps
     - 106 ps
   * - ``symbol_cycles``, ``resample_cycles``
     - 2,100, 4,140
     - 2,056, 4,096
     - 2,056, 4,096
   * - Tone in to equalized tone out, last tone to ``fft_tone_ready``
     - 9 and 36 cycles
     - 8 and 33 cycles
     - 8 and 33 cycles
   * - Outline (``die_area_um2``)
     - 5,900,760 um2
     - 5,900,759 um2
     - 5,900,759 um2
   * - Cells after synthesis
     - 74,000
     - 42,914
     - 43,296
   * - Mutants, control mutants, lines, branches
     - 85%, 70%, 90%, 90%
     - 100%, 100%, 96.3%, 92.3%
     - 100%, 100%, 96.3%, 92.3%
   * - RC correlation, worst and median
     - 0.5 ns, 0.125 ns
     - 0.150 ns, 0.036 ns
     - 0.138 ns, 0.031 ns
   * - Read-data capture clock before ``clk1``
     - 0 ns
     - 0.66 ns early (slow), 0.25 ns early (fast)
     - 0.69 ns early (slow), 0.26 ns early (fast)

The bench figures are those of the sign-off's bench on the six-tap RTL:
the largest tone latency and correction hold over its runs, and
``symbol_cycles`` and ``resample_cycles`` of the ``workload`` and
``throughput`` runs. Power on the workload run was 109.1 mW at
``tt_025C_1v80``, 74.7 mW of it in the macros and 8.2 mW in the clock
network. The ``core_clk`` registers see their clock 3.50 ns after the pin
at ``ss_100C_1v60``, 1.96 ns at ``tt_025C_1v80`` and 1.31 ns at
``ff_n40C_1v95``. Every figure equals that of run W8 on the same layout.

Not run
-------

* Sign-off found nothing to judge in four checks: ``frozen`` (nothing is
  frozen), ``rebuilt`` (no committed view is rebuilt), ``levels`` (no
  hardened block) and ``faults`` (no fault of the project's own).
* The rtl check rests 1,146 of its 17,447 compare points on 20,000 random
  cycles, not on a proof.
* Density rules are not checked and no metal fill is added.
* Power and static drop rest on the SRAMs' typical-only views and the
  specification's macro powers, and every slack through a macro is an
  estimate on the typical view with a 10% derate.
* The model's line test reaches tones up to fs/8 only, so the interpolation
  error above it rests on the coefficient design's table.
* CI (``.ci/run``) ran in its own clean clone of the release commit with an
  empty home folder: 7 passed, 0 failed, in 10 min 37 s.
