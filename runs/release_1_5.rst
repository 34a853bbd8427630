Release 1.5
===========

Release 1.5 adds a 90 MHz speed grade, ``tavira_tr_90``, to the 80 MHz
grade, ``tavira_tr``, with the function, RTL, ports, outline, macros and
pins of release 1.4. One layout, R20, serves both grades: it is built with
``core_clk`` at 11.111 ns and signed off at 11.111 ns and at 12.5 ns on the
same GDS. The plan, the trials and the short sign-off runs are described in
*Tavira-TR implementation*, section Speed grade, and the grades in
*Tavira-TR specification*, section Speed grades.

Changes
-------

* The functional and shift constraints take the core period from one
  parameter, ``CORE_PERIOD``, and every core budget is a share of it: the
  FFT link and the core scan ports 40%, the demapper link 50%, the reset
  and crossing bounds one period. Each grade's sign-off configuration gives
  the period to both modes; the build gives 11.111 ns. The constraints hold
  no multicycle path, so no exception counts in cycles.
* Synthesis builds for 12.5 ns (``SYNTH_PERIOD``), as release 1.4's
  netlist, and repair in the layout closes 11.111 ns.
* Clock gates are copied only over 800 um or 400 registers (release 1.4:
  500 um or 250), so that more critical paths start and end below one copy.
* The hand-off views carry each grade's SDC with its period written in,
  checked with bad views of their own, and one set of timing models, which
  the check holds equal to each grade's models to within 0.001 in each
  value.
* CI runs the flow at 11.111 ns and the early sign-off of both grades.

The RTL, the bench and the cases are those of release 1.4 (no file under
``rtl/``, ``tb/`` or ``tests/cases/`` differs from 897a323), so no row was
added to the design review and no reviewer run was needed. The workload
vectors are those of release 1.4, byte for byte; the 90 MHz grade's
workload runs the same vectors with the bench's core clock at 11.111 ns:

.. list-table:: Workload vectors (sha256, equal at 897a323 and here)
   :header-rows: 1

   * - File
     - sha256
   * - ``tests/cases/workload.afe.hex``
     - ``82cb15ee02338375c3e94178c8bd076c8d3b03a2db6af179fcf91661bc2e97b6``
   * - ``tests/cases/workload.dm.hex``
     - ``c144996af224245c6a557c358904fa9215666f6bf3dc032201c7fcce8022abc6``
   * - ``tests/cases/workload.info.hex``
     - ``76bb3fc2cb9d8d7e51ce2e2bf79c1c04b2c24256146c6b0f2545782d62e6d4e6``
   * - ``tests/cases/workload.smp.hex``
     - ``ef31d2411e5a8450391a02c26ce06c5704ed2e582f6ecb217a60554cf0e6bc61``
   * - ``tests/cases/workload.tone.hex``
     - ``180ab3ad95f9ebbe71b334742ee0b37e28d593d611d884695edd7255a84c7dc3``

In both grades' sign-off runs the bench passed its 16 runs, the symbol
took 2,056 cycles and the resampler 4,096, and the latency assertions
held (tone in to tone out 8 cycles, last tone to new delay 35). Sign-off's
mutant draw gave 27 of 30 and 19 of 20, with the survivors of run M7
(numbers 7, 12, 16 and 95), each caught by the project's tests listed in
the release record *Release 1.4*; coverage was 96.54% of lines and 93.0%
of branches.

Trials
------

Each trial was built at 11.111 ns to the global route and read there with
the flow's estimate of the global routes at the slow corner. The table
repeats the one of the implementation notes, where the reason for each
trial and the tree power of each stand.

.. list-table:: Trials of release 1.5 at 11.111 ns, global route
   :header-rows: 1

   * - Trial
     - Change
     - WNS / TNS (ns)
     - Worst path's unit
     - Cells after synthesis
     - Utilization
     - Hold buffers
     - Cells below the pin
     - Mean arrival, ss (ns)
   * - T0
     - release 1.4's RTL and flow, synthesis and layout at 11.111 ns
     - +1.091 / 0
     - derotation product
     - 41,140
     - 46.4%
     - 285
     - 9 to 12
     - 3.69
   * - T1
     - T0, repair margin 0.3 ns
     - +1.014 / 0
     - LMS update product
     - 41,140
     - 46.3%
     - 295
     - 9 to 12
     - 3.71
   * - T2
     - T0, synthesis at high effort
     - +1.002 / 0
     - LMS update product
     - 39,729
     - 46.3%
     - 279
     - 7 to 9
     - 3.33
   * - T3
     - T0, synthesis for 12.5 ns
     - +0.689 / 0
     - demapper link, from ``dm_ready``
     - 38,716
     - 46.5%
     - 208
     - 8 to 11
     - 3.47
   * - T4
     - T0, gates copied over 800 um or 400 registers
     - +1.039 / 0
     - derotation product
     - 41,140
     - 46.3%
     - 122
     - 8 to 9
     - 3.56
   * - T5
     - synthesis for 12.5 ns at high effort
     - +1.050 / 0
     - derotation product
     - 36,684
     - 46.8%
     - 418
     - 8 to 11
     - 3.43
   * - T6 (R20)
     - synthesis for 12.5 ns, gates copied as in T4
     - +0.835 / 0
     - slope estimator, ``sum_kk``
     - 38,716
     - 46.6%
     - 215
     - 8 to 10
     - 3.16
   * - T7
     - T5, gates copied as in T4
     - +0.965 / 0
     - derotation product
     - 36,684
     - 46.7%
     - 648
     - 8 to 12
     - 3.57
   * - T8
     - T2, gates copied as in T4
     - +0.889 / 0
     - LMS update product
     - 39,729
     - 46.3%
     - 347
     - 8 to 10
     - 3.99

Runs Z1 to Z4 are ``signoff run --only`` on routed trials: T0 at 90 MHz
(+1.086 ns setup, +0.089 ns hold, 0.248 ns skew, 80.12 mW) and at 80 MHz
(+2.096 ns, 78.84 mW), T3 at 90 MHz (+0.669 ns, 0.314 ns skew, over the
release's 0.30 ns, 79.43 mW) and T6 at 90 MHz (+0.921 ns, +0.096 ns,
0.245 ns, 3.065 ns mean arrival, 79.36 mW). Every trial met 11.111 ns at
the global route with 0.69 ns or more in hand, so no RTL change, deliberate
skew or ECO was needed, and T6 became R20: the fewest cells that kept the
skew within the release's goal, and the shallowest tree.

Layout R20
----------

R20 is trial T6 on commit d2e7bb0. Its final DEF has the sha256
``e1426bddd051ba5df8e9308596209bc1a803ba6260521ca1afc7e7c68b706404``
(``runs/base_layout.sha256``), the same in the clones of runs W21 and W22.
It carries the spare pool, 660 cells in 44 clusters, whose table
``runs/spare_cells.rst`` was generated again from that DEF, and all 160
signal pins stand where release 1.3 put them (``check_floorplan``: 160 of
160). The metal-only ECO stage (``make eco``) and its check stay in the
project and were not run: R20 left no violation to fix.

Run W21 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
d2e7bb0, 8 threads: **SIGNOFF PASS** for both configurations (29 checks
passed and 5 with nothing to judge, each), 13 of 13 project steps, in
2 h 7 min. It wrote both grades' figures into ``runs/signoff.csv``. In the
same clone ``make handoff`` failed one item with the check of d2e7bb0: the
slow timing models written with the two grades' SDC differed in one value
by 0.00001 ns, the timer's last printed digit, where the check asked them
to be equal to the byte. Commit 54967e3 compares them value by value to
within 0.001, and with it the check gave 0 failed in that clone while its
bad view with other minimum periods still fails.

Release run
-----------

Run W22 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
54967e3, 8 threads, with the machine's home folder. It built R20 from the
committed files, its DEF at the recorded hash (``make base-check``), and
gave **SIGNOFF PASS** with the release bars for both configurations, 29
checks passed and 5 with nothing to judge each, with every project step
passing (13 of 13), in 1 h 45 min 21 s. Both reports have ``"release":
true``, and every figure in them equals W21's, so the record check passed
17 of 17 items at each grade. The clone had no locked copy beside it, so
sign-off's lock check had nothing to compare there (N/A); with the locked
files, without a pending list, put beside the same clone afterwards,
``signoff lock`` gave LOCK PASS and ``signoff run --only lock`` passed 2 of
2 items for each configuration. In the same clone ``make handoff`` gave 0
failed and ``make handoff-fault`` failed on each of its 16 bad views as it
must. CI (``.ci/run``, clean clone, empty home folder) passed 16 of 16
steps on 54967e3 in 11 min 48 s.

.. code-block:: text

   PASS  slack        42 of 42 items passed, 269 s
   PASS  clocks       16 of 16 items passed, 407 s
   PASS  power        4 of 4 items passed, 513 s
   PASS  ir           2 of 2 items passed, 908 s
   PASS  lvs          11 of 11 items passed, 1650 s
   PASS  drc          3 of 3 items passed, 2933 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=78.221 period_ns=12.5 setup_slack_ns=1.8485 hold_slack_ns=0.095736 ...
   SIGNOFF PASS tavira_tr: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   PASS  slack        42 of 42 items passed, 194 s
   PASS  clocks       16 of 16 items passed, 293 s
   PASS  power        4 of 4 items passed, 359 s
   PASS  ir           2 of 2 items passed, 658 s
   PASS  lvs          11 of 11 items passed, 1305 s
   PASS  drc          3 of 3 items passed, 2782 s
   PASS  goals        3 of 3 items passed, 0 s
   PASS  record       17 of 17 items passed, 0 s
   figures: ... power_mw=79.363 period_ns=11.111 setup_slack_ns=0.92134 hold_slack_ns=0.095736 ...
   SIGNOFF PASS tavira_tr_90: 29 passed; not applicable: lock, frozen, rebuilt, levels, faults
   check_floorplan: 160 of 160 pins at their recorded positions
   RC correlation: worst difference 0.157 ns at u_slope_estimator.u_cordic.g_stage[2].y_reg[19]$_DFF_P_/D (1.164 against 1.321), limit 0.444
   RC correlation: median difference 0.032 ns, limit 0.111 (median of global route less extracted -0.024)
   Stage margins: pass
   13 passed, 0 failed
   Hand-off check: 0 failed

R19 against R20
---------------

R19's figures are those of run W19, and its slack at 11.111 ns is that of
its database timed with the 90 MHz grade's constraints on its own
extraction (below). R19 was not signed off at 90 MHz, so its other figures
at that grade were not measured.

.. list-table:: R19 (run W19) and R20 (run W22) at both grades
   :header-rows: 1

   * - Figure
     - R19, 80 MHz
     - R19, 90 MHz
     - R20, 80 MHz
     - R20, 90 MHz
   * - Setup slack at ss, functional / shift (ns)
     - +0.883 / +5.236
     - -0.506 / not run
     - +1.848 / +7.429
     - +0.921 / +6.040
   * - Hold slack at ff, both modes (ns)
     - +0.099
     - not run
     - +0.096
     - +0.096
   * - ``core_clk`` mean arrival, ss / tt / ff (ns)
     - 3.563 / 1.995 / 1.337
     - the same tree
     - 3.065 / 1.716 / 1.154
     - the same tree
   * - ``afe_clk`` mean arrival, ss / tt / ff (ns)
     - 1.793 / 0.999 / 0.669
     - the same tree
     - 2.368 / 1.325 / 0.889
     - the same tree
   * - Skew of ``core_clk`` at ss
     - 0.285 ns
     - the same tree
     - 0.245 ns
     - the same tree
   * - Port registers from the mean arrival, clock-pin slew at tt
     - 0.115 ns, 111 ps
     - the same tree
     - 0.127 ns, 108 ps
     - the same tree
   * - Workload power (goal 82 mW at 80 MHz, 88 mW at 90 MHz)
     - 77.94 mW
     - not run
     - 78.22 mW
     - 79.36 mW
   * - in the macros (Liberty, plus the specification's 42 mW)
     - 49.13 mW (7.13 + 42)
     - not run
     - 49.13 mW (7.13 + 42)
     - 49.23 mW (7.23 + 42)
   * - in the clock tree
     - 7.78 mW
     - not run
     - 7.21 mW
     - 7.70 mW
   * - in the registers, the other logic and leakage
     - 9.29, 11.74 and 0.13 mW
     - not run
     - 9.26, 12.61 and 0.13 mW
     - 9.64, 12.79 and 0.13 mW
   * - Cells after synthesis, logic cells, placed cells
     - 38,708, 38,178, 54,763
     - the same
     - 38,708, 38,178, 62,124
     - the same
   * - Clock buffers and gates, hold buffers
     - 611 and 95, 436
     - the same
     - 653 and 82, 215
     - the same
   * - Utilization (goal 48%), wire
     - 45.96%, 2,436,135 um
     - the same
     - 46.40%, 2,500,966 um
     - the same
   * - Static drop, VDD / VSS
     - 0.61% / 0.68%
     - not run
     - 0.62% / 0.68%
     - 0.63% / 0.69%
   * - RC correlation, worst / median (limits 4% and 1% of the period)
     - 0.154 / 0.031 ns at 12.5 ns
     - not run
     - judged at 90 MHz
     - 0.157 / 0.032 ns
   * - ``core_clk`` shortest to longest path in the Liberty views, ss / tt
       / ff (ns)
     - 3.13 to 4.91 / 1.76 to 2.75 / 1.18 to 1.85
     - 
     - 2.77 to 4.59 / 1.56 to 2.58 / 1.06 to 1.74
     - 
   * - Hold that a ``core_clk`` input needs, ff view
     - 1.02 to 1.13 ns (``fft_tone_data[25]``)
     - 
     - 0.777 to 1.062 ns (``fft_tone_config``)
     - 
   * - Hold that an ``afe_clk`` input needs, ff view
     - 0.34 to 0.51 ns (``afe_data[3]``)
     - 
     - 0.361 to 0.660 ns (``afe_data[1]``)
     - 
   * - ``dm_valid`` clock-to-output at 20 fF, ss / tt / ff
     - 5.531 / 3.004 / 1.974 ns
     - 
     - 4.580 / 2.513 / 1.672 ns
     - 

The views' figures come from ``make handoff`` in each run's clone; the
timing models are the same for both grades. The 90 MHz grade draws
1.14 mW more than the 80 MHz grade on the same workload, which runs 1.4%
shorter at 90 MHz (147,056 ns against 149,100 ns): its energy is 11,671 nJ
against 11,663 nJ. R20's extra 7,361 placed cells are the inverters,
buffers and resized gates of repair at 11.111 ns; they cost 0.87 mW of the
other logic at 80 MHz against R19, while the shallower tree saved 0.57 mW.

Worst paths
-----------

The tables give each path's launch and capture clock arrival at ss, the
last cell that both clock paths pass with its arrival, and what the 5%
derates take on the clock paths below that cell. On R19 at 11.111 ns the
derotation and equalizer products miss by up to 0.506 ns: their data paths
are as long as they were at 12.5 ns, and their clocks split at 2.07 to
2.57 ns and lose 0.11 to 0.16 ns to the derates; a coefficient macro's
read gate, whose clock paths share only the root's first cell (0.658 ns),
loses 0.300 ns. On R20 the worst paths are the resampler's tap products,
the estimator's sums and solve product, the LMS update products and a read
gate's enable, all with +0.92 ns or more. Six of the ten share the tree
down to 1.72 ns or later and lose 0.11 to 0.14 ns to the derates; the read
gate and the three paths that start at the slicer's error or the update's
valid share only the root's first levels (0.43 and 0.89 ns) and lose 0.22
to 0.26 ns. R20's clock arrives about 0.5 ns earlier than R19's at both
ends, which moves launch and capture alike and gives no slack by itself.
Of the 1.43 ns between the two worst paths, 0.09 ns is the smaller gap
between launch and capture clock (0.328 against 0.418 ns), and the rest is
the repair at 11.111 ns.

R19's table was made on R19 rebuilt in a clean clone of 897a323 at its
recorded DEF hash, with ``signoff run signoff/tavira_tr.toml --only
timing`` for the extraction (setup +0.883 ns at 12.5 ns, as in W19), and
``tests/worst_paths.tcl`` run on it with the current functional
constraints at ``CORE_PERIOD`` 11.111 ns. R20's was made by ``make
worst-paths`` in run W22's clone, on the 90 MHz grade's extraction.

.. generated by scripts/worst_paths_table.py from the worst paths of tests/worst_paths.tcl on R19 (rebuilt from 897a323) with its sign-off extraction, timed with the functional constraints at CORE_PERIOD 11.111

.. list-table:: Ten worst setup paths of R19 at 11.111 ns, its sign-off extraction, ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch / capture clock (ns)
     - Common point (arrival, ns)
     - Derate on the clock apart (ns)
   * - -0.506
     - ``u_tone_pipeline.u_rotation.rot_cos[1]$_DFF_P_``
     - ``u_tone_pipeline.u_derotate.product_im_re[23]$_DFF_P_``
     - 3.780 / 3.362
     - ``clkbuf_leaf_8_core_clk`` (2.569)
     - 0.112
   * - -0.467
     - ``u_tone_pipeline.stage_coef[5][31]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[23]$_DFF_P_``
     - 3.698 / 3.391
     - ``clkbuf_4_6__f_core_clk`` (2.068)
     - 0.158
   * - -0.324
     - ``u_tone_pipeline.stage_coef[5][31]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[27]$_DFF_P_``
     - 3.698 / 3.381
     - ``clkbuf_4_6__f_core_clk`` (2.068)
     - 0.157
   * - -0.283
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[43]$_DFF_P_``
     - 3.855 / 3.447
     - ``clkbuf_4_1__f_core_clk`` (2.340)
     - 0.142
   * - -0.276
     - ``u_tone_pipeline.stage_coef[5][31]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[30]$_DFF_P_``
     - 3.698 / 3.381
     - ``clkbuf_4_6__f_core_clk`` (2.068)
     - 0.157
   * - -0.211
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[37]$_DFF_P_``
     - 3.855 / 3.442
     - ``clkbuf_4_1__f_core_clk`` (2.340)
     - 0.142
   * - -0.196
     - ``u_tone_pipeline.head[34]$_DFF_P_``
     - ``u_tone_pipeline.u_coef_sram_3.u_read_gate.u_cell``
     - 3.831 / 3.421
     - ``clkbuf_0_core_clk`` (0.658)
     - 0.300
   * - -0.191
     - ``u_tone_pipeline.u_rotation.rot_cos[1]$_DFF_P_``
     - ``u_tone_pipeline.u_derotate.product_im_re[22]$_DFF_P_``
     - 3.780 / 3.362
     - ``clkbuf_leaf_8_core_clk`` (2.569)
     - 0.112
   * - -0.186
     - ``u_tone_pipeline.stage_coef[5][31]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[29]$_DFF_P_``
     - 3.698 / 3.381
     - ``clkbuf_4_6__f_core_clk`` (2.068)
     - 0.157
   * - -0.179
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[49]$_DFF_P_``
     - 3.855 / 3.446
     - ``clkbuf_4_1__f_core_clk`` (2.340)
     - 0.142

.. generated by scripts/worst_paths_table.py from build/rcfit/worst_paths.txt, written by make worst-paths in the clone of run W22

.. list-table:: Ten worst setup paths of R20 at 11.111 ns, run W22's extraction, ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch / capture clock (ns)
     - Common point (arrival, ns)
     - Derate on the clock apart (ns)
   * - +0.920
     - ``u_resampler.line[57]$_DFF_P_``
     - ``u_resampler.u_branch_2.g_tap[1].product[21]$_DFF_P_``
     - 3.249 / 2.921
     - ``clkbuf_leaf_1_core_clk`` (1.743)
     - 0.142
   * - +0.941
     - ``u_resampler.line[57]$_DFF_P_``
     - ``u_resampler.u_branch_2.g_tap[1].product[20]$_DFF_P_``
     - 3.249 / 2.922
     - ``clkbuf_leaf_1_core_clk`` (1.743)
     - 0.143
   * - +0.942
     - ``u_slope_estimator.early_square[0]$_DFF_P_``
     - ``u_slope_estimator.sum_kk[33]$_DFF_PP0_``
     - 3.247 / 2.914
     - ``clkbuf_leaf_10_core_clk`` (2.082)
     - 0.110
   * - +0.948
     - ``u_tone_pipeline.head[41]$_DFF_P_``
     - ``u_tone_pipeline.u_coef_sram_0.u_read_gate.u_cell``
     - 3.200 / 2.824
     - ``clkbuf_0_core_clk`` (0.434)
     - 0.260
   * - +0.952
     - ``u_tone_pipeline.u_slicer.error_im[2]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_im_im[23]$_DFF_P_``
     - 3.183 / 2.874
     - ``clkbuf_1_1_0_core_clk`` (0.894)
     - 0.218
   * - +0.970
     - ``u_tone_pipeline.update_valid$_DFF_PP0_``
     - ``u_slope_estimator.product_ri[25]$_DFF_P_``
     - 3.220 / 2.840
     - ``clkbuf_1_1_0_core_clk`` (0.894)
     - 0.218
   * - +0.987
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[49]$_DFF_P_``
     - 3.225 / 2.903
     - ``clkbuf_4_3__f_core_clk`` (1.720)
     - 0.143
   * - +1.005
     - ``u_slope_estimator.early_wk[0]$_DFF_P_``
     - ``u_slope_estimator.sum_k[25]$_DFF_PP0_``
     - 3.246 / 2.908
     - ``clkbuf_leaf_10_core_clk`` (2.082)
     - 0.109
   * - +1.005
     - ``u_tone_pipeline.u_slicer.error_im[2]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_im_re[28]$_DFF_P_``
     - 3.183 / 2.868
     - ``clkbuf_1_1_0_core_clk`` (0.894)
     - 0.217
   * - +1.007
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[47]$_DFF_P_``
     - 3.225 / 2.903
     - ``clkbuf_4_3__f_core_clk`` (1.720)
     - 0.143

What failed or stayed open
--------------------------

* The mean ``core_clk`` arrival, 3.06 ns at ss against release 1.4's goal
  of 2.8 ns, stays open in ``signoff/pending`` with its attempts (release
  1.4's three, and the trees of trials T0 to T8, which gave 3.16 to
  3.99 ns at global route).
* The hold that a ``core_clk`` input needs in the ff view, 1.062 ns on R20
  (``fft_tone_config``) against the goal of 0.9 ns, stays open in
  ``signoff/pending``; it follows the clock's arrival at the input
  registers, 1.15 ns at that corner.
* The ``afe_clk`` registers see their clock 2.37 ns after the pin at ss
  against R19's 1.79 ns, and the hold that an ``afe_clk`` input needs rose
  from 0.51 to 0.66 ns. No limit judges either.
* The 90 MHz grade is met by repair on a netlist built for 12.5 ns: R20
  has 7,361 more placed cells than R19 and 0.87 mW more in the other logic
  at 80 MHz.
* Trial T3's tree gave 0.314 ns of skew (run Z3), over the release's
  0.30 ns, which is why its netlist was not taken alone.
* With the check of d2e7bb0 and c3c32e2, ``make handoff`` failed on R20
  (W21's clone) because the slow timing models of the two grades differed
  by 0.00001 ns in one value; 54967e3 compares them to within 0.001.
* In W22's clone sign-off's lock check had nothing to compare (N/A); it
  passed when the locked files were put beside the clone afterwards.
* The SDC views of the hand-off read the sign-off command's SDC helper for
  the mean clock arrival, the share of each port budget is fixed at 40%
  and 50% of the period in the check's rules, and the shift mode's port
  budgets in those views are not compared with the limits.
* The trials' tree power and T0's to T8's figures are the flow's estimates
  at global route; only Z1 to Z4 were judged by sign-off.
* The estimator's two cell targets stay open as in release 1.2.
