Release 1.1 layouts
===================

Release 1.1 changes the Farrow resampler from four taps with the released
coefficients to six taps with the minimax table, first at s14.13 and then
at s12.10 (*Tavira-TR specification*, section Farrow resampler). The
outline, floorplan, macro places, pin stretches, power grid and the flow's
stages are those of release 1.0. Four layouts were built on 8 threads and
each was judged by sign-off's parasitics, slack, clocks and electrical
checks (runs Q10, Q11 and Q13). Layout R13 is the release layout, and the
whole sign-off on it with ``--record`` (run W8) renewed ``signoff.csv``.

Cells
-----

The flow's own count (``flow/count_cells.py`` on the synthesized netlist)
and sign-off's size check, against release 1.0:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Without buffers and ties
     - Flops
     - Sign-off's ``synth_cells``, ``logic_cells``
   * - Release 1.0, four taps, s14.12 (run W6)
     - 43,304
     - 42,533
     - 5,550
     - 43,296, 42,525
   * - Six taps, s14.13 (R10, R11)
     - 42,909
     - 42,199
     - 5,672
     - not run
   * - Six taps, s12.10 (R13, release 1.1)
     - 42,922
     - 42,201
     - 5,654
     - 42,914, 42,193

Six taps take fewer cells than release 1.0's four. The six-tap table has 38
signed digits in its constant products and the four-tap released table 34,
but the released six-tap table had 48, and run S1 counted 43,518 cells
with it. The narrower s12.10 words changed the count by 13 cells.

Runs
----

*R10 (commit cc10b5e, s14.13).* The layout routed with no router violation,
setup +0.290 ns and hold +0.102 ns, but sign-off's electrical check failed
on four pins at ``ss_100C_1v60``:

.. code-block:: text

   FAIL  electrical   17 of 19 items passed, 218 s
         fail slew/func/ss_100C_1v60: 4 pins over; worst rebuffer16902/A 0.5951 ns (at most 0.5), _41731_/A 0.5941 ns (at most 0.5)

The net is a branch of the ``scan_mode`` tree. An ``inv_6`` placed by
setup repair at (3,030, 718) drives 1.4 mm of met3 and met4 (0.174 pF
extracted) to three loads near (2,200, 1,245). Both modes hold
``scan_mode`` by case analysis, so the layout tool carried no slew on the
net and neither repair looked at it, while sign-off limits the slew of every
net. Release 1.0 had the same gap for ``scan_mode``, and its placement
happened to leave no long branch.

*R11 (commit 1b6399f, s14.13).* ``flow/scan_enable_repair.tcl`` now frees
``scan_mode`` as well as ``scan_en`` for its slew and load repair, after the
tree and on the global routes. The electrical check passed, with setup
+0.785 ns and hold +0.102 ns. The tree came out one level deeper than R9's
(10 to 12 cells), and ``core_clk`` arrived at 3.53 ns at ``ss_100C_1v60``
against R9's 3.20 ns. The tree builder reported that its skew bound was
used up:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: 289 ps are kept back for what cells, legalizing and routing may add to a tree with skew on purpose (they mostly add less), which takes up the limit of 300 ps. A limit of about 368 ps leaves room.
   [INFO CTS-0102]  Path depth 10 - 12
   [INFO CTS-0901]  Latency 3425.7 - 3514.3 ps, skew 88.6 ps, largest slew at a register 160.9 ps, wire 144035 um

*R12 (trial on R11, skew bound 0.4 ns, not committed).* Following that
message the bound was raised to 0.4 ns. The builder then made the tree
deeper, not shallower, and the trial was stopped after routing without a
sign-off run:

.. code-block:: text

   [INFO CTS-0911] The tree is balanced: no tree with skew on purpose kept to its limit of 400 ps (the nearest passed it by 69 ps, with what routing may add).
   [INFO CTS-0102]  Path depth 10 - 13
   [INFO CTS-0901]  Latency 3804.8 - 4030.5 ps, skew 225.8 ps, largest slew at a register 162.7 ps, wire 142385 um

The bound stays at 0.3 ns.

*R13 (commit b9f2be6, s12.10).* The release layout. The builder found
nothing to gain from skew on purpose and built 8 to 10 cells below the pin,
with an estimated latency of 3.29 to 3.54 ns and 254 ps of skew. Sign-off
reads the mean arrival at 3.50 ns at ``ss_100C_1v60``, a clock skew of
396 ps and the port registers 204 ps from the mean, against R9's 3.20 ns,
251 ps and 66 ps. The first global route left 3 gcell edges one track over
their adjusted capacity on met3 (2 after repair, with free tracks
beside them), and detailed routing finished with no violation.

Before and after
----------------

Slack is sign-off's at ``ss_100C_1v60`` for setup and ``ff_n40C_1v95`` for
hold, with 5% derates. TNS is 0 in every run. Runs Q10, Q11 and Q13 ran
only sign-off's parasitics, slack, clocks and electrical checks; a dash is a
figure that was not measured.

.. list-table::
   :header-rows: 1

   * - Figure
     - R9, release 1.0 (W6)
     - R10 (Q10)
     - R11 (Q11)
     - R13, release 1.1 (W8)
   * - WNS (ns)
     - +0.267
     - +0.290
     - +0.785
     - +0.331
   * - Hold (ns)
     - +0.098
     - +0.102
     - +0.102
     - +0.094
   * - Electrical (slew, load, fanout)
     - pass
     - 4 pins over the slew limit
     - pass
     - pass
   * - Overflow after global route
     - none
     - one edge by one track
     - one edge by one track
     - two edges by one track
   * - Router violations, DRC markers
     - 0, 0
     - 0, -
     - 0, -
     - 0, 0
   * - Utilization (sign-off's)
     - 46.4%
     - -
     - -
     - 46.2%
   * - Static drop, VDD and VSS (limit 1.5%)
     - 0.87%, 0.98%
     - -
     - -
     - 0.87%, 0.98%
   * - Power on the workload run
     - 109.7 mW
     - -
     - -
     - 109.1 mW
   * - Decap cells, area, capacitance placed by the decap stage
     - 140,352, 1.670 mm2, 5.51 nF
     - 141,236, 1.678 mm2, 5.54 nF
     - -
     - 141,170, 1.677 mm2, 5.53 nF
   * - RC correlation, worst and median (limits 0.5 and 0.125 ns)
     - 0.138, 0.031 ns
     - -
     - -
     - 0.150, 0.036 ns
   * - ``core_clk`` mean arrival, ``ss_100C_1v60`` / ``tt_025C_1v80`` /
       ``ff_n40C_1v95``
     - 3.20 / 1.78 / 1.19 ns
     - 3.55 / 1.98 / 1.33 ns
     - 3.53 / 1.96 / 1.31 ns
     - 3.50 / 1.96 / 1.31 ns
   * - Clock skew, port registers from the mean, clock-pin slew at typical
     - 251 ps, 66 ps, 106 ps
     - 170 ps, 72 ps, 103 ps
     - 163 ps, 75 ps, 104 ps
     - 396 ps, 204 ps, 122 ps
   * - Shift setup slack (ns)
     - +8.70
     - +8.07
     - +6.80
     - +7.73

R13 in detail
-------------

Run W8 is ``make signoff SIGNOFF_FLAGS=--record`` on R13 in the working
build (8 threads, 65 min 28 s). It gave SIGNOFF PASS with 29 checks passed
and frozen, rebuilt, levels, faults and record with nothing to judge
(``--record`` writes ``signoff.csv`` instead of comparing with it), and
every project check passed beside it (11 passed, 0 failed). Power on the
workload run is 109.1 mW, of which 74.7 mW in the macros and 8.2 mW in the
clock network. The worst static drop is 0.87% (15.7 mV) on ``VDD`` and
0.98% (17.6 mV) on ``VSS``, both at ``u_tone_pipeline.u_err_sram_1``.

.. code-block:: text

   SIGNOFF PASS tavira_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   RC correlation: worst difference 0.150 ns at u_slope_estimator.u_cordic.g_stage[2].g_x_whole.x_reg[23]$_DFF_P_/D (0.884 against 1.034), limit 0.500
   RC correlation: median difference 0.036 ns, limit 0.125 (median of global route less extracted -0.034)
   Stage margins: stage           worst  margin   floor  routed
   Stage margins: synthesis       0.890   1.000  -0.110   0.331  pass
   Stage margins: placement       0.315   0.500  -0.185   0.331  pass
   Stage margins: clock_tree      0.371   0.300   0.071   0.331  pass
   Stage margins: global_route    0.240   0.200   0.040   0.331  pass

``make rc-fit`` on W8's extraction refits the capacitance factor to 0.972
at the slow corner (table 0.980), 1.034 at the fast one (1.046) and 0.996
at the typical one (1.006). Every factor is within 2% of the table's, so
the table is kept, and the refit is recorded in ``platform/rc_fit.json``.
The hand-off views of R13 were built from W8's extraction and their check
passed (``make handoff``: 0 failed). Every read-data capture flop is clocked
at least 0.66 ns before its macro's ``clk1`` at the slow corner and 0.25 ns
at the fast one (``build/flow/tavira_tr.capture_clock.final.txt``).

Worst setup paths of R13
------------------------

``make worst-paths`` reports the worst path to each endpoint on W8's
extraction at ``ss_100C_1v60`` with the constraints' derates
(``build/rcfit/worst_paths.txt``). Its worst slack, 0.330 ns, is
sign-off's 0.331 ns. The ten worst ``core_clk`` endpoints:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - From
     - To
     - Cells, of them adders
     - Data path (ns)
     - Launch, capture clock (ns)
   * - 0.330
     - ``u_rotation.rot_sin[1]``
     - ``u_derotate.product_im_im[19]``
     - 26, 5
     - 11.25
     - 3.69, 3.33
   * - 0.336
     - ``u_update.coef_new[18]``
     - ``u_slope_estimator.product_rr[27]``
     - 33, 4
     - 11.07
     - 3.70, 3.35
   * - 0.343
     - ``u_update.coef_new[18]``
     - ``u_slope_estimator.product_rr[31]``
     - 32, 4
     - 11.07
     - 3.70, 3.36
   * - 0.355
     - ``stage_coef[5][16]``
     - ``u_equalize.product_re_im[27]``
     - 31, 6
     - 11.16
     - 3.70, 3.33
   * - 0.360
     - ``u_update.coef_new[18]``
     - ``u_slope_estimator.product_rr[26]``
     - 33, 4
     - 11.05
     - 3.70, 3.36
   * - 0.376
     - ``u_resampler.u_branch_3.sum[3]``
     - ``u_resampler.p3[29]``
     - 32, 4
     - 11.15
     - 3.65, 3.32
   * - 0.376
     - ``u_rotation.rot_sin[1]``
     - ``u_derotate.product_im_im[27]``
     - 32, 4
     - 11.18
     - 3.69, 3.32
   * - 0.420
     - ``u_slope_estimator.combined_pass[0]``
     - ``u_slope_estimator.b_low[36]``
     - 35, 4
     - 11.11
     - 3.60, 3.31
   * - 0.420
     - ``u_update.coef_new[17]``
     - ``u_slope_estimator.product_ri[27]``
     - 29, 5
     - 10.89
     - 3.70, 3.26
   * - 0.424
     - ``u_slope_estimator.combined_pass[0]``
     - ``u_slope_estimator.b_mid[26]``
     - 31, 4
     - 11.12
     - 3.60, 3.32

Names without a unit prefix lie in ``u_tone_pipeline``. Every one of the
ten is a multiplier stage of one cycle: the complex products of the
derotation, the equalizer and the slope estimator, the slope estimator's
wide solve, and the Horner product ``p3`` of the Farrow resampler. Their
data paths take 10.9 to 11.3 ns of the 12.5 ns period, and the full adders
of the partial-product trees take 3.3 to 5.1 ns of that, about 1 ns each at
``ss_100C_1v60``. Each launch flop sees its clock 0.29 to 0.44 ns after the
capture flop, of which the common part of the tree gives back 0.09 to
0.32 ns. The rest goes to the setup time (about 0.44 ns) and the 0.4 ns of
setup uncertainty. The paths are set by the one-cycle multipliers of the
plan, not by wires or placement. Only ``u_resampler.p3`` belongs to the
changed Farrow resampler.

Not run or not met
------------------

* The clock tree of R13 arrives 0.30 ns later than R9's at
  ``ss_100C_1v60`` (0.12 ns at ``ff_n40C_1v95``), and its skew and port
  skew are larger, though inside sign-off's limits. The tree builder's
  depth moved with the netlist, and the one justified setting tried (R12)
  made it worse. No other tree setting was tried.
* R10, R11 and R12 were not run through the whole sign-off. Their layouts
  are not the release's.
* The last global route of R13 left two gcell edges one track over their
  adjusted capacity; detailed routing routed them with no violation.
* Density rules are not run at block level, since no metal fill is added.
