Release 1.2 layouts
===================

Release 1.2 rebuilds the slope estimator (*Tavira-TR specification*,
sections Slope estimator and Solve schedule). The outline, floorplan, macro
places, pin stretches, power grid, RC table and the flow's stages are those
of release 1.1. Two layouts were built on 8 threads from scratch, each in
about three minutes, and judged by sign-off's parasitics, slack, clocks,
electrical and power checks (runs Q14 and Q15). Layout R15 is the release
layout, and the whole sign-off on it with ``--record`` (run W11) renewed
``signoff.csv``.

Cells
-----

The flow's own count (``flow/count_cells.py`` on the synthesized netlist)
and sign-off's size check, against release 1.1:

.. list-table::
   :header-rows: 1

   * - Netlist
     - Cells
     - Without buffers and ties
     - Flops
     - Sign-off's ``synth_cells``
   * - Release 1.1 (R13)
     - 42,922
     - 42,201
     - 5,654
     - 42,914
   * - Shared solve and phase weighting (R14, commit 81ac2c8)
     - 40,400
     - 39,719
     - 5,438
     - not run
   * - With the solve's state register and the overflow fix (R15, commit
       8fc416e)
     - 38,938
     - 38,418
     - 5,431
     - 38,930

The estimator's own share is given by runs B1 and B2 (*Cells and power by
unit*): 17,834 cells in release 1.1 and 14,660 in R15. The 1,462 cells
between R14 and R15 are more than the RTL change between them, which added
a 4-bit state register and changed one comparison. Synthesis of the
estimator alone gave 12,544 cells for R14's RTL and 12,680 for R15's, so
most of that difference is synthesis of the block, which was seen to move
by 3 to 4% between calls in run S1.

The estimator was also synthesized alone, with the kit's slow corner and a
12.5 ns clock, for each step and for the ideas that were not kept:

.. list-table::
   :header-rows: 1

   * - Estimator RTL
     - Cells
     - Registers
     - Kept
   * - Release 1.1
     - 15,369
     - 1,346
     - 
   * - Solve on one 17 by 35 bit multiplier (commit 8e6d147)
     - 12,742
     - 1,157
     - yes
   * - Overflow from a mask of the unshifted drift in place of the shifted
       one
     - 12,590
     - 1,157
     - yes
   * - The same with the drift registered before the shift (one cycle
       more)
     - 12,656
     - 1,235
     - no
   * - Phase weighting in the CORDIC, index tag, old coefficient held at
       zero (commit 81ac2c8)
     - 12,544
     - 1,122
     - yes
   * - The solve's state register (commit 4ee141d)
     - 12,680
     - 1,123
     - yes
   * - CORDIC at three iterations a stage, six stages in place of eight
     - 13,170
     - 962
     - no

The CORDIC alone gave 4,702 cells at three iterations a stage against
4,511 at two, and the products of z with three multipliers and pre-adders
2,665 against 2,652 with four. The fewer registers of the three-iteration
CORDIC did not pay for its faster adders in cells, though its area was 8%
smaller. No attempt reached the estimator's target of 10,000 cells, because
the parts that work on every tone take 10,109 cells in the block's
synthesis, nor the solve's target of 1,500 cells (*Tavira-TR
specification*, section Estimator size).

Runs
----

*R14 (commit 81ac2c8).* The first layout of the new estimator routed with
no router violation, setup +0.977 ns, hold +0.092 ns and 108.20 mW (run
Q14). The unit bench against release 1.1 then found that this RTL wrapped
a delta between 2**31 and 2**32 where release 1.1 saturates it: its
overflow mask left out the output's own sign bit. The block bench had not
seen it, and sign-off's mutant draw left one survivor on the same mask.
Commit 8fc416e fixed the mask, after 4ee141d had given the solve one state
register so that the denominator's capture and the delta can never fall in
one cycle. R14 was not kept.

*R15 (commit 8fc416e).* Setup +0.658 ns, hold +0.103 ns and 108.13 mW (run
Q15), with one gcell edge one track over in global routing, as the flow
reports it, and no router violation. Run W11 is the whole sign-off on R15
with ``--record``.

.. code-block:: text

   PASS  slack        45 of 45 items passed, 176 s
   PASS  power        4 of 4 items passed, 294 s
   figures: power_mw=108.13 period_ns=12.5 setup_slack_ns=0.65818 hold_slack_ns=0.10257

Before and after
----------------

R13's figures are those of run W8 and R15's those of run W11. Setup is at
``ss_100C_1v60`` and hold at ``ff_n40C_1v95``, with 5% derates, on
sign-off's extraction.

.. list-table::
   :header-rows: 1

   * - Figure
     - R13, release 1.1
     - R15, release 1.2
   * - Cells after synthesis (sign-off)
     - 42,914
     - 38,930
   * - Logic power on the workload (without the macros)
     - 34.49 mW
     - 33.47 mW
   * - WNS, TNS
     - 0 (+0.331 ns), 0
     - 0 (+0.658 ns), 0
   * - Hold
     - +0.094 ns
     - +0.103 ns
   * - Global-route overflow
     - two edges by one track
     - one edge by one track
   * - DRC, router
     - 0 markers, 0
     - 0 markers, 0
   * - Utilization
     - 46.2%
     - 45.9%
   * - Static drop from the met5 pins
     - 0.87% ``VDD``, 0.98% ``VSS``
     - 0.88% ``VDD``, 0.98% ``VSS``
   * - Decap
     - 140,352 cells, 5.51 nF
     - 140,492 cells, 5.54 nF
   * - RC correlation, worst and median
     - 0.150 ns, 0.036 ns
     - 0.145 ns, 0.033 ns
   * - Mean ``core_clk`` arrival at ss, tt, ff
     - 3.50, 1.96, 1.31 ns
     - 3.74, 2.08, 1.39 ns
   * - Clock skew, port registers from the mean
     - 396 ps, 204 ps
     - 249 ps, 133 ps
   * - Clock-pin slew at ``tt_025C_1v80``
     - 122 ps
     - 110 ps

The tree is 0.24 ns deeper than R13's at the slow corner and takes 1.25 mW
more (run B2), with less skew. Only the tree builder's settings of release
1.1 were used.

Worst setup paths of R15
------------------------

``make worst-paths`` on W11's extraction at ``ss_100C_1v60``
(``build/rcfit/worst_paths.txt``). Its worst slack, 0.657 ns, is
sign-off's 0.658 ns. The ten worst ``core_clk`` endpoints:

.. list-table::
   :header-rows: 1

   * - Slack (ns)
     - From
     - To
     - Cells, of them adders
     - Data path (ns)
     - Launch, capture clock (ns)
   * - 0.657
     - ``u_slicer.error_im[0]``
     - ``u_update.product_im_im[19]``
     - 29, 5
     - 10.94
     - 3.91, 3.55
   * - 0.713
     - ``u_resampler.c2_delay_1[0]``
     - ``u_resampler.v2[15]``
     - 19, 12
     - 10.82
     - 3.92, 3.53
   * - 0.713
     - ``u_resampler.p2[14]``
     - ``u_resampler.v1[16]``
     - 22, 10
     - 10.70
     - 3.91, 3.61
   * - 0.722
     - ``u_resampler.line[14]``
     - ``u_branch_3.g_tap[1].product[18]``
     - 26, 7
     - 10.65
     - 3.94, 3.55
   * - 0.729
     - ``u_cordic.out_tag[2]``
     - ``u_slope_estimator.sum_kp[39]``
     - 32, 6
     - 10.52
     - 3.90, 3.57
   * - 0.743
     - ``u_resampler.p2[14]``
     - ``u_resampler.v1[17]``
     - 23, 10
     - 10.88
     - 3.91, 3.61
   * - 0.744
     - ``u_slicer.error_re[1]``
     - ``u_update.product_re_im[31]``
     - 31, 4
     - 10.82
     - 3.93, 3.55
   * - 0.751
     - ``u_derotate.result[3]``
     - ``u_equalize.product_im_im[27]``
     - 34, 4
     - 10.89
     - 3.94, 3.57
   * - 0.756
     - ``u_derotate.result[3]``
     - ``u_equalize.product_im_im[31]``
     - 32, 4
     - 10.82
     - 3.94, 3.56
   * - 0.761
     - ``u_resampler.line[16]``
     - ``u_branch_2.g_tap[1].product[21]``
     - 24, 7
     - 10.61
     - 3.94, 3.55

Every path is a one-cycle multiply or multiply-add of the tone pipeline,
the resampler or the estimator's phase sums (``k * (w * phase)`` into
``sum_kp``), with full adders of about 0.9 ns each at the slow corner. The
capture clock comes 0.30 to 0.39 ns before the launch clock on every one
of them. In release 1.1 five of the ten ended in the estimator, in its products of
z and in the solve's one-cycle partial products. Now only the phase sums'
product is among them.
