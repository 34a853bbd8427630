Release 1.4
===========

Release 1.4 keeps the function of release 1.3 and works on the clock
network: how deep ``core_clk`` sits below its pin, what the tree takes, and
what the SRAMs' clock pins take. Layout R19 is a new base, built from the
RTL as it stands, with release 1.3's pins and the spare-cell pool carried
over. Layout R18, the first base of the release, passed the whole sign-off
but had moved most of the pins, and is recorded here too. The plan, the
tree trials V0 to V17 and the short sign-off runs Y1 to Y6 are described
in *Tavira-TR implementation*, section Clock tree.

Changes
-------

* Each SRAM wrapper gates ``clk0`` and ``clk1`` with the port's select
  through a scan-capable gate, opened by ``scan_en`` in shift. The read
  gate heads the ``clk1`` delay chain, so the chain is quiet between reads
  (*Tavira-TR design review*, rows D1 and D2).
* The loop filter's and the status unit's held registers (178 flops) stand
  behind a gate each, opened around a solve and its packet (row D3).
* Before the tree, every gate whose registers span more than 500 um or
  number more than 250 is copied for each group of its registers (k-means
  on their places), and every gate is placed at its registers' centre.
  Twenty-three copies were made on R19, six of them of the pipeline gate,
  whose 1,525 registers now hang below seven gates.
* Repair after the tree and on the global routes keeps 0.6 ns of setup in
  hand, where it kept 0.1 ns, since paths between two copies of one gate
  share less of the tree.
* Every signal pin is created with the shape that R17 has and fixed
  before placement (``flow/pin_positions.txt``), and the floorplan check
  holds the placed and final DEF to it (row D4).
* After the tree, each leaf whose registers see the clock more than
  0.22 ns before the latest leaf gets a ``clkbuf_4`` ahead of it (three
  leaves on R19).

The workload case's vector files are those of release 1.3, byte for byte,
so the power figures compare on the same workload:

.. list-table:: Workload vectors (sha256, equal at 8ccb655 and here)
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

Verification of the RTL
-----------------------

The block bench passes its twelve cases on the new RTL (sign-off's bench,
16 runs). The wrapper bench (``make macro-gate-bench``) counts the edges at
each macro clock pin against the selected cycles and reads back every
write, on both wrappers and three seeds: 6 runs pass, with about 2,500 reads
compared in each. Its bad copies (``make macro-gate-bench-fault``), 19
copies of ten kinds, all fail it.

Run M7 is sign-off's own mutant draw on the new RTL (``signoff run --only
mutants,coverage``, working tree at 74fefb9): 27 of 30 caught (90%, bar
86.7%) and 19 of 20 control mutants (95%, bar 70%), with 96.54% of lines
and 93.0% of branches covered. Run M8 is the draw with ``--seed 2``: 30 of
30 and 19 of 20. Each survivor got a test of the project, none of them
visible at the block's ports:

.. list-table::
   :header-rows: 1

   * - Survivor
     - Change
     - Caught by
   * - M7 number 7
     - the delta's overflow mask, bit 3 of ``drift_shift`` stuck at 1
     - ``make estimator-bench-fault``, fifth copy (as in release 1.2)
   * - M7 number 12, M8 number 103
     - a read port's ``read_enable`` taken as 1, so the port is selected
       and clocked in every cycle
     - ``make macro-gate-bench-fault``, copy "read port selected in every
       cycle"
   * - M7 number 16
     - a read gate's enable stuck at 1
     - ``make macro-gate-bench-fault``, copy "read gate enable tied high"
   * - M7 number 95
     - coefficient reads without ``issue``, for a tone held at the head
     - ``make select-check-fault``: the checker bound into the tone
       pipeline fails the backpressure case at 18,831 ns

``make select-check`` runs the twelve cases with that checker, and all
pass. The status unit's survivor of earlier draws is now caught by 11 of
the 12 cases, because its ``weight_short`` loads only in a packet's cycles
behind the new gate, and the project's proofs were updated to the gated
units (``make mutant-proof``, 15 of 15 as expected).

Layouts R18 and R19
-------------------

R18 is trial V10 of the implementation notes, on commit 040ac03, with DEF
sha256 ``2f66ef4c45d83762af75a24d40e073ad517ebfb36fdf25908faadc8eb779e521``.
Run W18 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
040ac03 with an empty home folder, 8 threads: **SIGNOFF PASS**, 29 checks
passed and 5 with nothing to judge, 12 of 12 project steps, in 55 min
24 s, and ``make handoff`` in the same clone gave 0 failed. Its pin placer,
though, had placed 135 of the 160 signal pins elsewhere than release 1.3:
the pins follow the placement of each netlist. A block's pins are part of
what the chip builds on, so R18 was not released. (The message of commit
1912925 gives 118, the count on an intermediate build of the fix.)

R19 is trial V17, on commit aae74da: R18's flow with every signal pin
fixed at R17's place and shape and the early leaves trimmed. Its final DEF
has sha256 ``bca5718cc1091f3390db2c5493e4fe9fe7bfc4c69cbc17ea2ad0831f3c1c10eb``
(``runs/base_layout.sha256``), the same in the working build and in the
clean clone of run W19, and all 160 signal pins equal R17's. Its 41 spare
clusters (615 cells) are listed in ``runs/spare_cells.rst``, generated
from that DEF. The metal-only ECO stage (``make eco``) and its check were
not run on R18 or R19, whose RTL is the current one.

Run W19 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
aae74da with an empty home folder, 8 threads: **SIGNOFF PASS**, 29 checks passed and 5 with nothing to judge (frozen, rebuilt, levels, faults, record), and 12 of 12 project steps passed, in 47 min 46 s. It wrote
``runs/signoff.csv``. In the same clone ``make handoff`` gave 0 failed, and ``make handoff-fault`` failed each of its six bad views as it must.

.. code-block:: text

   PASS  drc          3 of 3 items passed
   PASS  lvs          11 of 11 items passed
   PASS  clocks       16 of 16 items passed
   PASS  power        4 of 4 items passed
   SIGNOFF PASS tavira_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   check_floorplan: 160 of 160 pins at their recorded positions
   RC correlation: worst difference 0.154 ns at u_slope_estimator.u_cordic.g_stage[4].g_x_whole.x_reg[25]$_DFF_P_/D (1.579 against 1.733), limit 0.500
   RC correlation: median difference 0.031 ns, limit 0.125 (median of global route less extracted -0.005)
   Stage margins: pass
   12 passed, 0 failed
   Hand-off check: 0 failed

.. list-table:: R17 (run W17), R18 (run W18) and R19 (run W19)
   :header-rows: 1

   * - Figure
     - R17
     - R18
     - R19
   * - ``core_clk`` mean arrival at the registers, ss / tt / ff (ns)
     - 3.653 / 2.039 / 1.363
     - 3.253 / 1.816 / 1.213
     - 3.563 / 1.995 / 1.337
   * - ``afe_clk`` mean arrival, ss / tt / ff (ns)
     - 2.054 / 1.143 / 0.766
     - 1.722 / 0.954 / 0.641
     - 1.793 / 0.999 / 0.669
   * - ``core_clk`` shortest to longest path in the Liberty views, ss / tt
       / ff (ns)
     - 3.14 to 4.68 / 1.75 to 2.65 / 1.17 to 1.79
     - 2.92 to 4.63 / 1.64 to 2.59 / 1.09 to 1.73
     - 3.13 to 4.91 / 1.76 to 2.75 / 1.18 to 1.85
   * - Skew of ``core_clk`` at ss (spread of the registers' arrivals)
     - 0.237 ns
     - 0.276 ns
     - 0.285 ns
   * - Port registers from the mean arrival
     - 0.152 ns
     - 0.136 ns
     - 0.115 ns
   * - Clock-pin slew at tt
     - 112 ps
     - 106 ps
     - 111 ps
   * - Hold that a ``core_clk`` input needs, ff view
     - 0.86 to 1.15 ns (``fft_tone_data[15]``)
     - 0.95 to 1.10 ns (``fft_tone_data[11]``)
     - 1.02 to 1.13 ns (``fft_tone_data[25]``)
   * - Hold that an ``afe_clk`` input needs, ff view
     - 0.19 to 0.46 ns (``afe_data[12]``)
     - 0.39 to 0.50 ns (``afe_data[4]``)
     - 0.34 to 0.51 ns (``afe_data[3]``)
   * - ``dm_valid`` clock-to-output at 20 fF, ss / tt / ff
     - 5.262 / 2.861 / 1.887 ns
     - 5.477 / 2.954 / 1.937 ns
     - 5.531 / 3.004 / 1.974 ns
   * - Setup slack at ss, functional / shift
     - +0.629 / +7.683 ns
     - +0.781 / +6.908 ns
     - +0.883 / +5.236 ns
   * - Hold slack at ff, both modes
     - +0.115 ns
     - +0.085 ns
     - +0.099 ns
   * - Workload power
     - 107.79 mW
     - 77.72 mW
     - 77.94 mW
   * - in the macros (Liberty, plus the specification's 42 mW)
     - 74.66 mW (32.66 + 42)
     - 49.13 mW (7.13 + 42)
     - 49.13 mW (7.13 + 42)
   * - in the clock tree
     - 8.915 mW
     - 7.969 mW
     - 7.783 mW
   * - in the registers, the logic and leakage
     - 10.33, 13.88 and 0.13 mW
     - 9.28, 11.35 and 0.13 mW
     - 9.29, 11.74 and 0.13 mW
   * - Clock buffers (the 40 of the ``clk1`` chains among them), gates
     - 670, 54
     - 664, 95
     - 611 (3 of them trim buffers), 95
   * - Hold buffers
     - 409
     - 227
     - 436
   * - Cells after synthesis, logic cells, placed cells
     - 38,546, 38,018, 54,382
     - 38,708, 38,178, 54,571
     - 38,708, 38,178, 54,763
   * - Utilization
     - 45.81%
     - 45.70%
     - 45.96%
   * - Wire
     - 2,403,716 um
     - 2,443,939 um
     - 2,436,135 um
   * - Static drop, VDD / VSS
     - 0.87% / 0.98%
     - 0.61% / 0.68%
     - 0.61% / 0.68%
   * - RC correlation, worst / median
     - 0.162 / 0.029 ns
     - 0.179 / 0.046 ns
     - 0.154 / 0.031 ns

The clock buffers and gates are counted by ``make clock-tree-report`` on the
final databases, the hold buffers by their names. The views' figures come
from ``make handoff`` in each run's clone.

The macros' Liberty power fell from 32.66 to 7.13 mW. The clock gates and
their enables are listed with their duty on W19's workload in
``runs/clock_gates.rst``: the pipeline gate and its copies pass 69.1% of
the edges, the estimator's per-tone gates 49.6%, the macro ports 12.9% to
33.9%, and the loop filter's and the status unit's 0.1%.

Release run
-----------

Release 1.4 is commit 897a323, whose flow and RTL are aae74da's and whose
records are W19's. Run W20 is ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of 897a323 with an empty home folder, 8 threads and the locked
files without a pending list. It built R19 from the committed files, with
its DEF at the recorded hash (``make base-check``), and gave **SIGNOFF
PASS** with the release bars, in 51 min 51 s:

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   PASS  drc          3 of 3 items passed, 2751 s
   PASS  record       17 of 17 items passed, 0 s
   SIGNOFF PASS tavira_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   12 passed, 0 failed

Its report has ``"release": true``, and every figure in it equals W19's.
In the same clone ``make handoff`` gave 0 failed and ``make handoff-fault``
failed on each of its six bad views. CI (``.ci/run``, clean clone, empty
home folder) passed 16 of 16 steps on aae74da in 10 min 54 s and on
897a323 in 10 min 38 s.

Worst paths
-----------

The tables give each path's launch and capture clock arrival at ss, the
last cell that both clock paths pass with its arrival, and what the 5%
derates take on the clock paths below that cell. On R17 the worst paths
run inside the pipeline gate's subtree, share the tree down to 2.6 to
3.0 ns and lose 0.08 to 0.16 ns to the derates; the rest of their 0.34 ns
of launch after capture is skew between the subtree's leaves. On R19 the
worst path's registers share the tree down to 2.57 ns and lose 0.11 ns,
and other paths split at the root's first level (0.66 ns) and lose 0.29 to
0.30 ns, which the larger repair margin more than makes up. R18's paths
are given too.

.. generated by scripts/worst_paths_table.py from the worst paths of tests/worst_paths.tcl on R17 with run W17's extraction

.. list-table:: Ten worst setup paths of R17, run W17's extraction, ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch / capture clock (ns)
     - Common point (arrival, ns)
     - Derate on the clock apart (ns)
   * - +0.628
     - ``u_tone_pipeline.stage_rotated[8][0]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_im_im[31]$_DFF_P_``
     - 3.805 / 3.463
     - ``clkbuf_2_0_0__00433_`` (2.975)
     - 0.080
   * - +0.648
     - ``u_tone_pipeline.u_slicer.error_re[1]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_re_im[31]$_DFF_P_``
     - 3.810 / 3.458
     - ``clkbuf_0__00433_`` (2.588)
     - 0.117
   * - +0.671
     - ``u_resampler.c2_delay_1[0]$_DFF_P_``
     - ``u_resampler.v2[15]$_DFF_P_``
     - 3.843 / 3.449
     - ``clkbuf_4_7__f_core_clk`` (2.124)
     - 0.162
   * - +0.681
     - ``u_tone_pipeline.stage_rotated[8][0]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_im_im[30]$_DFF_P_``
     - 3.805 / 3.463
     - ``clkbuf_2_0_0__00433_`` (2.975)
     - 0.080
   * - +0.703
     - ``u_tone_pipeline.stage_rotated[8][0]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_im_im[32]$_DFF_P_``
     - 3.805 / 3.458
     - ``clkbuf_2_0_0__00433_`` (2.975)
     - 0.080
   * - +0.709
     - ``u_tone_pipeline.u_slicer.error_re[1]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_re_im[30]$_DFF_P_``
     - 3.810 / 3.458
     - ``clkbuf_0__00433_`` (2.588)
     - 0.117
   * - +0.716
     - ``u_tone_pipeline.u_slicer.error_re[1]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_re_im[23]$_DFF_P_``
     - 3.810 / 3.462
     - ``clkbuf_0__00433_`` (2.588)
     - 0.117
   * - +0.733
     - ``u_tone_pipeline.stage_rotated[8][0]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_im_im[29]$_DFF_P_``
     - 3.805 / 3.463
     - ``clkbuf_2_0_0__00433_`` (2.975)
     - 0.080
   * - +0.733
     - ``u_tone_pipeline.stage_rotated[8][0]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_im_im[27]$_DFF_P_``
     - 3.805 / 3.463
     - ``clkbuf_2_0_0__00433_`` (2.975)
     - 0.080
   * - +0.741
     - ``u_tone_pipeline.u_slicer.error_re[1]$_DFF_P_``
     - ``u_tone_pipeline.u_update.product_re_im[27]$_DFF_P_``
     - 3.810 / 3.458
     - ``clkbuf_0__00433_`` (2.588)
     - 0.117

.. generated by scripts/worst_paths_table.py from build/rcfit/worst_paths.txt, written by make worst-paths in the clone of run W19

.. list-table:: Ten worst setup paths of R19, run W19's extraction, ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch / capture clock (ns)
     - Common point (arrival, ns)
     - Derate on the clock apart (ns)
   * - +0.883
     - ``u_tone_pipeline.u_rotation.rot_cos[1]$_DFF_P_``
     - ``u_tone_pipeline.u_derotate.product_im_re[23]$_DFF_P_``
     - 3.780 / 3.362
     - ``clkbuf_leaf_8_core_clk`` (2.569)
     - 0.112
   * - +0.922
     - ``u_tone_pipeline.stage_coef[5][31]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[23]$_DFF_P_``
     - 3.698 / 3.391
     - ``clkbuf_4_6__f_core_clk`` (2.068)
     - 0.158
   * - +1.065
     - ``u_tone_pipeline.stage_coef[5][31]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[27]$_DFF_P_``
     - 3.698 / 3.381
     - ``clkbuf_4_6__f_core_clk`` (2.068)
     - 0.157
   * - +1.106
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[43]$_DFF_P_``
     - 3.855 / 3.447
     - ``clkbuf_4_1__f_core_clk`` (2.340)
     - 0.142
   * - +1.113
     - ``u_tone_pipeline.stage_coef[5][31]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[30]$_DFF_P_``
     - 3.698 / 3.381
     - ``clkbuf_4_6__f_core_clk`` (2.068)
     - 0.157
   * - +1.169
     - ``fft_tone_data[30]``
     - ``u_tone_pipeline.tone_ready$_DFF_PP0_``
     - 3.714 / 3.393
     - ``clkbuf_0_core_clk`` (0.658)
     - 0.293
   * - +1.178
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[37]$_DFF_P_``
     - 3.855 / 3.442
     - ``clkbuf_4_1__f_core_clk`` (2.340)
     - 0.142
   * - +1.193
     - ``u_tone_pipeline.head[34]$_DFF_P_``
     - ``u_tone_pipeline.u_coef_sram_3.u_read_gate.u_cell``
     - 3.831 / 3.421
     - ``clkbuf_0_core_clk`` (0.658)
     - 0.300
   * - +1.198
     - ``u_tone_pipeline.u_rotation.rot_cos[1]$_DFF_P_``
     - ``u_tone_pipeline.u_derotate.product_im_re[22]$_DFF_P_``
     - 3.780 / 3.362
     - ``clkbuf_leaf_8_core_clk`` (2.569)
     - 0.112
   * - +1.203
     - ``u_tone_pipeline.stage_coef[5][31]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[29]$_DFF_P_``
     - 3.698 / 3.381
     - ``clkbuf_4_6__f_core_clk`` (2.068)
     - 0.157

.. generated by scripts/worst_paths_table.py from build/rcfit/worst_paths.txt, written by make worst-paths in the clone of run W18

.. list-table:: Ten worst setup paths of R18, run W18's extraction, ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch / capture clock (ns)
     - Common point (arrival, ns)
     - Derate on the clock apart (ns)
   * - +0.780
     - ``u_slope_estimator.solve_state[0]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[21]$_DFF_P_``
     - 3.539 / 3.059
     - ``clkbuf_3_1_0_core_clk`` (1.627)
     - 0.175
   * - +0.796
     - ``u_tone_pipeline.stage_data[3][1]$_DFF_P_``
     - ``u_tone_pipeline.u_derotate.product_im_re[27]$_DFF_P_``
     - 3.465 / 3.202
     - ``clkbuf_0_core_clk`` (0.567)
     - 0.280
   * - +0.800
     - ``u_tone_pipeline.stage_coef[5][10]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_im_im[27]$_DFF_P_``
     - 3.372 / 3.202
     - ``clkbuf_1_1_0_core_clk`` (1.145)
     - 0.220
   * - +0.809
     - ``u_slope_estimator.step[7]$_DFF_PP0_``
     - ``u_slope_estimator.solve_delta[28]$_DFF_P_``
     - 3.528 / 3.185
     - ``clkbuf_1_0_0_core_clk`` (1.180)
     - 0.223
   * - +0.813
     - ``u_tone_pipeline.stage_data[3][20]$_DFF_P_``
     - ``u_tone_pipeline.u_derotate.product_re_re[27]$_DFF_P_``
     - 3.468 / 3.111
     - ``clkbuf_0_core_clk`` (0.567)
     - 0.275
   * - +0.814
     - ``u_slope_estimator.step[7]$_DFF_PP0_``
     - ``u_slope_estimator.solve_delta[27]$_DFF_P_``
     - 3.528 / 3.185
     - ``clkbuf_1_0_0_core_clk`` (1.180)
     - 0.223
   * - +0.817
     - ``u_tone_pipeline.stage_data[3][1]$_DFF_P_``
     - ``u_tone_pipeline.u_derotate.product_im_re[29]$_DFF_P_``
     - 3.465 / 3.202
     - ``clkbuf_0_core_clk`` (0.567)
     - 0.280
   * - +0.819
     - ``u_slope_estimator.solve_state[0]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[31]$_DFF_P_``
     - 3.539 / 3.053
     - ``clkbuf_3_1_0_core_clk`` (1.627)
     - 0.174
   * - +0.819
     - ``u_tone_pipeline.u_derotate.result[17]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[25]$_DFF_P_``
     - 3.539 / 3.207
     - ``clkbuf_0__00434__region_2`` (3.103)
     - 0.042
   * - +0.819
     - ``u_tone_pipeline.stage_data[3][1]$_DFF_P_``
     - ``u_tone_pipeline.u_derotate.product_im_re[26]$_DFF_P_``
     - 3.465 / 3.202
     - ``clkbuf_0_core_clk`` (0.567)
     - 0.280

What failed or stayed open
--------------------------

* The mean ``core_clk`` arrival, 3.56 ns against the goal of 2.8 ns, the
  clock tree's power, 7.78 mW against 7.5 mW, and the hold that a
  ``core_clk`` input needs at ff, 1.13 ns against 0.9 ns, are missed after
  three attempts each, and stand in ``signoff/pending`` with their cause.
  On R18, whose placement followed its own pins, the same settings gave
  3.25 ns and 7.97 mW: the tree builder's result moves by 0.3 ns between
  placements of one netlist.
* R18 moved 135 of the 160 signal pins and was not released (above).
* CI on 040ac03 failed one step, ``mutant-proof``: the proof jobs of the
  status unit and the loop filter read the RTL without a model of the new
  clock gates. e2bef91 gives them the latch model, and CI on aae74da
  passed every step.
* The macro port gates' saving is the SRAM model's (row D1).
* The trial layouts' tree power estimates rest on run W17's activity.
* R19 has 436 hold buffers against R17's 409, and +0.099 ns of hold slack
  at ff against +0.115 ns.
