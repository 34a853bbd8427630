Hold repair with the hold-fix list
==================================

The platform set-up lists three cells for hold repair, ``buf_1``,
``clkdlybuf4s50_1`` and ``dlygate4sd3_1``, and keeps the two delay cells on
the don't-use list, to be freed for the hold repair alone (*Tavira-TR
platform set-up*, section Hold cells). Up to release 1.6 no script freed
them. The stock clock-tree and global-route steps bar the whole don't-use
list before their repairs, and the hold repair after the tree and on the
global routes ran inside one setup-and-hold repair with both delay cells
barred. It also took any other buffer: of the 215 cells named as hold
buffers in R20's final layout, 108 are ``clkbuf_1``, 51 ``clkbuf_2``, 35
``buf_2``, 17 ``buf_1`` and 4 others, and C6's 238 are much the same. Layouts R22 and C8 are R20 and C6 built again from
their placements with the hold repair on the list.

Fix
---

``platform/hold_repair.tcl`` repairs setup with the don't-use list as it
stands, then frees the two delay cells, bars every other buffer, repairs
hold, and restores both lists. ``flow/post_cts.tcl`` calls it after the
tree. On the global routes the stock step's repair is skipped
(``SKIP_INCREMENTAL_REPAIR``), and ``flow/post_global_route.tcl`` runs the
same slew and load repair and then the script. The script prints the state
of the list before each repair and every buffer that the hold repair adds.

``make hold-repair-check``, a new sign-off step of both layouts, reads the
two steps' logs. It fails if a hold repair ran with a cell of the list
barred, or added a buffer off the list, if a setup repair ran with a delay
cell free, or if a log lacks a hold repair or the statements. It was seen
to fail on these inputs:

* the logs of the flow before the fix, rebuilt at 6efd6ef from the same
  placement (R20 at its recorded DEF hash): a joint repair with no
  statement of the list at both steps, 6 faults;
* the flow of R21, the first fix (08ec7c6), which freed the delay cells
  but left the other buffers free, run again with the count of every
  added buffer: 27 ``clkbuf_1``, 1 ``clkbuf_2`` and 1 ``buf_2`` after the tree and
  52, 3 and 1 ``buf_4`` on the global routes, 6 faults;
* seven bad copies of R22's and C8's own logs (a delay cell barred for hold
  repair, one free for setup repair, no statements, a joint repair, a
  buffer off the list, no repair, a missing log), each failing on its own
  message.

Runs
----

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - What
     - Result
   * - R21, C7
     - f92cc37
     - delay cells freed for hold repair, other buffers still free
     - superseded: their hold repair took ``clkbuf_1`` and others beside
       the list
   * - W26
     - f92cc37
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone
     - SIGNOFF PASS for ``tavira_tr``, ``tavira_tr_90`` and
       ``tavira_tr_compact``, 14 and 13 project steps, hand-off 0 failed;
       its figures were not kept
   * - R22, C8
     - 7ac2c66
     - hold repair on the list alone
     - the layouts of this record
   * - W27
     - 7ac2c66
     - ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone, with the
       locked files beside it, then ``signoff lock`` and both hand-offs
     - see Sign-off
   * - W28
     - 101672d
     - ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone, then
       ``signoff lock`` and both hand-offs
     - release 1.7, see Sign-off

Both layouts are built from the placements of R20 and C6, which the fix
does not touch. Only the steps from the clock tree on differ.

Sign-off
--------

Run W27 is ``make signoff SIGNOFF_FLAGS=--record`` in a clean clone of
7ac2c66 with the locked files beside it (without a pending list), an empty
home folder and 8 threads. It built R22 and C8 from the committed files at
their recorded hashes and ran both layouts' steps side by side, then
``signoff lock`` and the hand-off of each layout in the same clone, in
71 min.

.. code-block:: text

   Sign-off step: hold-repair-check
   check_hold_repair: cts: 1 hold repair(s), inserted 30 sky130_fd_sc_hd__buf_1, 18 sky130_fd_sc_hd__clkdlybuf4s50_1, 5 sky130_fd_sc_hd__dlygate4sd3_1
   check_hold_repair: grt: 1 hold repair(s), inserted 78 sky130_fd_sc_hd__buf_1, 7 sky130_fd_sc_hd__clkdlybuf4s50_1, 9 sky130_fd_sc_hd__dlygate4sd3_1
   test_check_hold_repair: PASS, the check fails on all 7 bad logs
   SIGNOFF PASS tavira_tr: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   SIGNOFF PASS tavira_tr_90: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   14 passed, 0 failed
   SIGNOFF PASS tavira_tr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   13 passed, 0 failed
   LOCK PASS
   Hand-off check: 0 failed        (make handoff, both grades)
   Hand-off check: 0 failed        (make VARIANT=compact handoff)

The run wrote the three configurations' figures into ``runs/signoff.csv``.
CI passed 17 of 17 steps on 7ac2c66 in 11 min 10 s.

Run W28 is the release run, ``make signoff SIGNOFF_FLAGS=--release`` in a
clean clone of 101672d, which adds W27's records to 7ac2c66, set up as W27.
Both DEFs matched their recorded hashes again.

.. code-block:: text

   SIGNOFF PASS tavira_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tavira_tr_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   14 passed, 0 failed
   SIGNOFF PASS tavira_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   13 passed, 0 failed
   LOCK PASS
   Hand-off check: 0 failed        (make handoff, both grades)
   Hand-off check: 0 failed        (make VARIANT=compact handoff)

With the release bars, record passed in every configuration. Each report
holds 89 figures, and against W27's only the RTL simulation's run time
differs. The sign-off took 61 min and 62 min with the hand-off views.
Release 1.7 is commit 101672d.

R22 against R20, C8 against C6
------------------------------

R20's and C6's figures are those of release 1.6 (run W25), R22's and C8's
those of run W27, all at 80 MHz but the row marked 90 MHz.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20
     - R22
     - C6
     - C8
   * - Setup slack at ss, functional / shift (ns)
     - +1.848 / +7.43
     - +1.913 / +8.07
     - +1.308 / +6.58
     - +1.384 / +5.04
   * - Setup slack at ss at 90 MHz (ns)
     - +0.921
     - +0.948
     -
     -
   * - Hold slack at ff, both modes (ns)
     - +0.096
     - +0.094
     - +0.091
     - +0.096
   * - Cells named as hold buffers, on the hold-fix list
     - 215, 17
     - 148, 145
     - 238, 19
     - 150, 145
   * - of them ``clkdlybuf4s50_1`` and ``dlygate4sd3_1``
     - 0 and 0
     - 24 and 13
     - 0 and 0
     - 21 and 11
   * - Placed cells, cell area (um2)
     - 62,124, 537,200
     - 63,731, 537,848
     - 55,895, 519,188
     - 55,814, 520,184
   * - Workload power (mW)
     - 78.22
     - 78.18
     - 79.11
     - 79.14
   * - ``core_clk`` mean arrival at ss, skew (goal 0.30 ns)
     - 3.07, 0.245 ns
     - 3.07, 0.258 ns
     - 3.33, 0.286 ns
     - 3.33, 0.318 ns
   * - Port registers from the mean arrival, clock-pin slew at tt
     - 127 ps, 108 ps
     - 128 ps, 109 ps
     - 151 ps, 108 ps
     - 183 ps, 107 ps
   * - Hold that a ``core_clk`` input needs in the ff view
     - 1.062 ns
     - 1.063 ns
     - 1.100 ns
     - 1.097 ns
   * - Static drop, worst rail
     - 0.68%
     - 0.68%
     - 0.40%
     - 0.40%
   * - Wire length (um)
     - 2,500,966
     - 2,518,787
     - 2,674,607
     - 2,675,843

Hold repair now puts 30 ``buf_1``, 18 ``clkdlybuf4s50_1`` and 5
``dlygate4sd3_1`` on R22 after the tree, and 78, 7 and 9 on the global
routes (C8: 22, 21 and 12, then 93, 2 and 6). Most ends that miss hold
miss by less than a delay cell gives, so ``buf_1`` remains the most used.
Of R22's 148 cells named as hold buffers, 108 are ``buf_1``, 24
``clkdlybuf4s50_1`` and 13 ``dlygate4sd3_1``. The other 3, ``clkbuf_1`` and ``clkbuf_2``, come from
the setup repair on the global routes, which sizes the tree step's hold
buffers and pads hold itself (below).

R22 places 1,607 more cells than R20. The setup repair on the global
routes, which ran jointly with hold repair before, now runs alone and goes
on from sizing to buffering and rebuilding logic: 1,140 buffers removed and
2,062 inserted on R22, where R20's joint repair inserted 12. It ends with
more setup slack. On C8 that repair inserted 9 buffers where C6's inserted
none, and C8 places 81 cells fewer than C6.

What failed or went unchecked
-----------------------------

* C8's ``core_clk`` skew at ss is 0.318 ns, over the goal of 0.30 ns, where
  C6 had 0.286 ns. The tree is built the same, and the flow's placement
  estimate on the final database spreads the registers' arrivals over
  0.169 ns. The extracted spread is wider: a timing run of the final
  database with sign-off's extraction at ss, without derates, gave
  0.305 ns, with ``u_dm_link.dm_data`` and the slope estimator's CORDIC
  latest and the resampler's NCO phase earliest. The row
  ``clock-skew`` in ``signoff/pending`` holds it. No attempt at it was
  made in this change.
* The setup repair on the global routes also pads hold that its own moves
  break, with the delay cells barred and any other buffer free: 1 buffer
  on R22 and 2 on C8. The check counts these with the setup repair, whose
  statement it reads, and does not see them.
* R22's hold slack at ff is +0.094 ns (R20: +0.096 ns), C8's +0.096 ns
  (C6: +0.091 ns), against the repair's aim of 0.1 ns.
* No ECO was needed, and the metal-only ECO stage was not run.
