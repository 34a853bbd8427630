Release 1.6
===========

Release 1.6 adds the compact derivative, ``tavira_tr_compact``: the 80 MHz
grade's netlist laid out in the two-line chip's slot of at most 2,100 um on
each side, beside release 1.5's layout R20, which is unchanged and still
rebuilds at its recorded DEF hash. The derivative's layout is C6, on a die
of 2,099.90 x 2,099.84 um (4,409,454 um2, a quarter smaller than R20's
5,900,759 um2). The plan and the trials are in *Tavira-TR implementation*,
sections Compact derivative and Trials of the compact derivative, and the
review of the plan in *Tavira-TR design review*, rows E1 to E14.

Plan in short
-------------

One flow builds both layouts: ``make VARIANT=compact`` runs the same
scripts with ``flow/compact.mk``, which sets the outline, the macro rows,
the pin file, the placement density and the decap band, from the one
synthesized netlist, ``build/flow/synth/tavira_tr.v``, copied byte for
byte into ``build/compact/synth/``, of sha256
``1c5e230986297898f9ba2720ff9556f4b8fbdd9f13b820a850be59340b06bc00``. The south row holds ``u_coef_sram_0``,
``u_coef_sram_1`` and ``u_bits_sram_0`` in R0, the north row
``u_coef_sram_2``, ``u_coef_sram_3`` and ``u_bits_sram_1`` in MX, the last
hung from the keep-out's south edge, and the two error-sum macros stand in
R0 at the west and east ends of the middle, so that a column of logic
joins the bands above and below them. The pins keep R20's edges and the
order of the links along each edge, and their places were recorded from
trial C3's placement. The grid is R20's, fed at the 73 met5 ends on the
west and east edges.

Trials
------

.. list-table:: Trials at global route, 12.5 ns (from the implementation notes)
   :header-rows: 1

   * - Trial
     - Change
     - WNS, TNS (ns)
     - Overflow
     - Utilization
     - Hold buffers
     - Mean arrival (ns)
   * - R20
     - base layout
     - +1.891, 0
     - 2
     - 46.6%
     - 215
     - 3.161
   * - C0
     - error-sum macros side by side in the middle, 60 um apart
     - +0.312, 0
     - 2,794
     - 61.3%
     - 519
     - 3.841
   * - C1
     - error-sum macros at the ends of the middle
     - +1.421, 0
     - 24
     - 61.2%
     - 284
     - 4.021
   * - C2
     - ``u_err_sram_1`` 60 um lower
     - +1.139, 0
     - 14
     - 61.3%
     - 235
     - 3.868
   * - C3
     - placement density 0.40
     - +1.353, 0
     - 9
     - 61.4%
     - 238
     - 3.387
   * - C4
     - density 0.35
     - +0.678, 0
     - 23
     - 61.4%
     - not read
     - not read
   * - C5
     - C3 with 10 um of rows cut around each macro
     - +1.258, 0
     - 63
     - 61.5%
     - not read
     - not read

C0's gap between the middle macros carried every wire between the bands
and reached 134% of the router's capacity, and its tone port path missed by
0.789 ns after placement. C1 opened the column. C2, C4 and C5 each moved the
residual overflow without clearing it, and C3's 9 single tracks, with no
area above 100%, were routed: layout C6 is C3 with its pins fixed from the
file and a decap band of 27.2 um, after its decap step first fell short at
2,396 of 2,750 pF. The detailed router left no violation.

Sign-off
--------

Run W23 is ``make VARIANT=compact signoff-steps SIGNOFF_FLAGS=--record``
on C6 in the working tree (8 threads). It gave SIGNOFF PASS for
``tavira_tr_compact`` (29 passed; frozen, rebuilt, levels, faults and
record with nothing to judge) and 12 of 12 project steps, and wrote the
derivative's rows of ``runs/signoff.csv``. From its report:

.. code-block:: text

   PASS  slack        42 of 42 items passed, 191 s
   PASS  clocks       16 of 16 items passed, 289 s
   PASS  power        4 of 4 items passed, 496 s
   PASS  ir           2 of 2 items passed, 684 s
   PASS  lvs          11 of 11 items passed, 1429 s
   SIGNOFF PASS tavira_tr_compact: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   RC correlation: worst difference 0.168 ns at u_resampler.u_nco.jump_held[8]$_DFF_PP0_/D (1.733 against 1.901), limit 0.500
   RC correlation: median difference 0.035 ns, limit 0.125 (median of global route less extracted -0.028)
   12 passed, 0 failed

``make VARIANT=compact handoff`` on W23's report gave 0 failed, and
``make VARIANT=compact handoff-fault`` failed each of its twenty bad views.
The RC table was not refitted: it passes on C6 as fitted on R20.

Release run
~~~~~~~~~~~

Run W24 is ``make signoff SIGNOFF_FLAGS=--release`` in a clean clone of
35f99a8, first named as the release commit, with the locked files beside it (without a
pending list), the machine's home folder and 8 threads. It built both
layouts from the committed files, one after the other, from the one
netlist (sha256 as above), and both final DEFs matched their recorded
hashes (``make base-check`` and ``make VARIANT=compact base-check`` in the
run). It then ran the two layouts' steps side by side.

.. code-block:: text

   SIGNOFF PASS tavira_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   12 passed, 0 failed
   SIGNOFF PASS tavira_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tavira_tr_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   13 passed, 0 failed
   Hand-off check: 0 failed        (make handoff, both grades)
   Hand-off check: 0 failed        (make VARIANT=compact handoff)
   LOCK PASS

With the release bars, lock and record passed in every configuration.
Every figure of W24's derivative report equals W23's (89 figures, the
RTL simulation's run time aside), and R20's 80 MHz figures equal release
1.5's (setup +1.848 ns, hold +0.096 ns, 78.22 mW). The derivative's DRC
took 42 min and R20's 62 min each, side by side. R20's 90 MHz figures equal release 1.5's as well (setup +0.921 ns, 79.36 mW). The whole run took 2 h 10 min, and the hand-off views of both layouts, built afterwards in the same clone, gave 0 failed. ``signoff lock`` passed there too.

Run W25 repeated the release run in a clean clone of 4b6c078, which
carries the mended coefficient generator of 7a4a4b2 (see below; the
package it writes is unchanged). CI passed 17 of 17 steps on 7a4a4b2
and on 804fa73, which differ from it in documents and a model test only. Both DEFs
matched their recorded hashes again, and the results were W24's:

.. code-block:: text

   SIGNOFF PASS tavira_tr_compact: 30 passed; not applicable: frozen, rebuilt, levels, faults
   12 passed, 0 failed
   SIGNOFF PASS tavira_tr: 30 passed; not applicable: frozen, rebuilt, levels, faults
   SIGNOFF PASS tavira_tr_90: 30 passed; not applicable: frozen, rebuilt, levels, faults
   13 passed, 0 failed
   Hand-off check: 0 failed        (make handoff, both grades)
   Hand-off check: 0 failed        (make VARIANT=compact handoff)
   LOCK PASS

Each of the three reports holds 216 numbers; against W24's they differ
only in the run times of the steps and of the RTL simulation. The sign-off
took 2 h 0 min, and 2 h 4 min with the hand-off views. Release 1.6 is
commit 4b6c078.

C6 against R20
--------------

R20's figures are those of run W22 at 80 MHz (release 1.5), C6's those of
run W23.

.. list-table::
   :header-rows: 1

   * - Figure
     - R20, 80 MHz
     - C6, 80 MHz
   * - Setup slack at ss, functional / shift (ns)
     - +1.848 / +7.429
     - +1.308 / +6.582
   * - Hold slack at ff, both modes (ns)
     - +0.096
     - +0.091
   * - ``core_clk`` mean arrival, ss / tt / ff (ns)
     - 3.065 / 1.716 / 1.154
     - 3.325 / 1.861 / 1.244
   * - ``afe_clk`` mean arrival, ss / tt / ff (ns)
     - 2.368 / 1.325 / 0.889
     - 1.315 / 0.725 / 0.486
   * - Skew of ``core_clk`` at ss (goal 0.30 ns)
     - 0.245 ns
     - 0.286 ns
   * - Port registers from the mean arrival (goal 0.5 ns), clock-pin slew
       at tt (goal 150 ps)
     - 0.127 ns, 108 ps
     - 0.151 ns, 108 ps
   * - Workload power (goal 82 mW)
     - 78.22 mW
     - 79.11 mW
   * - in the macros (Liberty, plus the specification's 42 mW)
     - 49.13 mW
     - 49.13 mW
   * - in the clock tree
     - 7.21 mW
     - 7.98 mW
   * - in the registers, the other logic and leakage
     - 9.26, 12.61 and 0.13 mW
     - 9.28, 12.73 and 0.13 mW
   * - Cells after synthesis, logic cells, placed cells
     - 38,708, 38,178, 62,124
     - 38,708, 38,178, 55,895
   * - Clock buffers and gates, hold buffers
     - 653 and 82, 215
     - 662 and 82, 238
   * - Utilization, wire length
     - 46.40%, 2,500,966 um
     - 61.18%, 2,674,607 um
   * - Static drop, VDD / VSS (limit 1.5%)
     - 0.62% / 0.68%
     - 0.40% / 0.37%
   * - RC correlation at 12.5 ns, worst / median
     - 0.154 / 0.031 ns (R19, run W19)
     - 0.168 / 0.035 ns
   * - Hold that an input needs in the ff view, ``core_clk`` / ``afe_clk``
     - 1.062 ns (``fft_tone_config``) / 0.660 ns (``afe_data[1]``)
     - 1.100 ns (``fft_tone_data[12]``) / 0.316 ns (``afe_data[11]``)
   * - Die and core area (um2)
     - 5,900,759 and 5,846,224
     - 4,409,454 and 4,363,545

The derivative's ``core_clk`` tree reaches the registers 0.26 ns later than
R20's at ss, although its die is smaller, because the logic stands in three
parts around the middle macros and the tree's trunks run around them; its
``afe_clk`` arrives 1.05 ns earlier, since the input FIFO now stands beside
the AFE pins (link below). The clock tree draws 0.77 mW more, and the other
logic 0.12 mW more, and 6,229 fewer cells are placed, most of them decap
(3,937 pF against R20's 5,527 pF). The drop is lower because the straps are
shorter.

Worst paths
-----------

.. list-table:: Ten worst setup paths of C6 at 12.5 ns, run W23's extraction at ss_100C_1v60
   :header-rows: 1

   * - Slack (ns)
     - Startpoint
     - Endpoint
     - Launch / capture clock (ns)
     - Common point (arrival, ns)
     - Derate on the clock apart (ns)
   * - +1.307
     - ``u_tone_pipeline.u_equalize.result[16]$_DFF_P_``
     - ``u_tone_pipeline.u_slicer.error_re[15]$_DFF_P_``
     - 3.513 / 3.188
     - ``clkbuf_0__00434__region_2`` (2.692)
     - 0.079
   * - +1.396
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[35]$_DFF_P_``
     - 3.635 / 3.220
     - ``clkbuf_2_2_0_core_clk`` (1.717)
     - 0.179
   * - +1.396
     - ``u_resampler.p2[14]$_DFF_P_``
     - ``u_resampler.v1[16]$_DFF_P_``
     - 3.416 / 3.107
     - ``clkbuf_leaf_17_core_clk`` (2.324)
     - 0.105
   * - +1.404
     - ``u_tone_pipeline.u_derotate.result[0]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_im_im[15]$_DFF_P_``
     - 3.478 / 3.191
     - ``clkbuf_2_0__f_core_clk`` (1.702)
     - 0.171
   * - +1.411
     - ``dm_ready``
     - ``u_dm_link.dm_status$_DFFE_PP0P_``
     - 3.490 / 3.054
     - ``clkbuf_0_core_clk`` (0.632)
     - 0.267
   * - +1.433
     - ``u_slope_estimator.solve_state[1]$_DFFE_PP0P_``
     - ``u_slope_estimator.product[49]$_DFF_P_``
     - 3.635 / 3.220
     - ``clkbuf_2_2_0_core_clk`` (1.717)
     - 0.179
   * - +1.439
     - ``u_resampler.g_delay_pipe[6].delay_held[2]$_DFF_P_``
     - ``u_resampler.p1[31]$_DFF_P_``
     - 3.434 / 3.085
     - ``clkbuf_2_4__f_core_clk`` (1.603)
     - 0.173
   * - +1.451
     - ``u_tone_pipeline.stage_coef[5][20]$_DFF_P_``
     - ``u_tone_pipeline.u_equalize.product_re_re[30]$_DFF_P_``
     - 3.503 / 3.179
     - ``clkbuf_1_0_0_core_clk`` (1.210)
     - 0.219
   * - +1.455
     - ``u_slope_estimator.u_cordic.g_stage[0].y_reg[25]$_DFF_P_``
     - ``u_slope_estimator.u_cordic.g_stage[1].y_reg[23]$_DFF_P_``
     - 3.420 / 3.068
     - ``clkbuf_2_3__f_core_clk`` (1.629)
     - 0.169
   * - +1.473
     - ``u_tone_pipeline.update_valid$_DFF_PP0_``
     - ``u_slope_estimator.product_ii[30]$_DFF_P_``
     - 3.491 / 3.139
     - ``clkbuf_0_core_clk`` (0.632)
     - 0.271

The worst paths start and end in the tone pipeline's equalizer and
slicer, the estimator's solve product and the resampler's Horner stages,
as on R20, and none crosses between the bands through the column alone.
Their capture clock arrives 0.29 to 0.44 ns before their launch clock, of
which the derates on the clock paths apart take 0.08 to 0.27 ns.

Link lengths
------------

``flow/link_lengths.tcl`` measures each port's link from its pin to the
farthest cell that ends it, through buffers, on the final databases;
``scripts/link_table.py`` gives each group's mean and longest.

.. list-table::
   :header-rows: 1

   * - Link
     - R20 mean (um)
     - R20 longest (um)
     - C6 mean (um)
     - C6 longest (um)
   * - AFE samples
     - 1,813
     - 2,075
     - 231
     - 577
   * - FFT samples
     - 1,746
     - 2,020
     - 1,352
     - 1,496
   * - FFT tones
     - 937
     - 1,220
     - 1,023
     - 1,581
   * - Demapper
     - 646
     - 896
     - 692
     - 1,062
   * - Scan
     - 1,415
     - 3,334
     - 1,490
     - 3,038
   * - Resets
     - 1,398
     - 1,598
     - 1,050
     - 1,640

The AFE link is eight times shorter, because the input FIFO stands within
about 250 um of its pins on the west edge. The tone and demapper links are 10% and 7%
longer on average, as the plan expected for links that run up and down
the column (design review row E3).

Function
--------

No file under ``rtl/``, ``tb/`` or ``tests/cases/`` differs from release
1.5 (54967e3). The bench equals the locked copy (sign-off's lock check),
and the workload vectors have release 1.5's sha256: ``82cb15ee...`` (afe),
``c144996a...`` (dm), ``76bb3fc2...`` (info), ``ef31d241...`` (smp) and
``180ab3ad...`` (tone). In W23 the bench passed its 16 runs, the symbol
took 2,056 cycles and the resampler 4,096, the mutants gave 27 of 30 and
19 of 20, and coverage was 96.54% of lines and 93.0% of branches.

What failed or went unchecked
-----------------------------

* The metal-only ECO stage takes the layout as a setting
  (``make VARIANT=compact eco``), but it was not run on C6: the RTL has no
  change for it to carry.
* Trial C3 went to detailed routing with 9 tracks of global-route overflow,
  each of one track, after three attempts that did not clear them; the
  detailed router left no violation.
* The tree figures of trials C4 and C5 were not read, since their
  databases were not kept.
* The derivative's ``core_clk`` arrival, 3.33 ns at ss, is further from
  the project's 2.8 ns target than R20's 3.06 ns, and an input needs up to
  1.100 ns of hold in the ff view against the target of 0.9 ns (R20:
  1.062 ns). Both stand in ``signoff/pending`` with R20's rows.
* At 35f99a8, ``model/farrow_design.py --check`` failed on this machine,
  and with it CI's first step: its linear program returned another end of
  a segment of equally good tables (within 0.1 dB at every frequency of
  the specification's table, T = 4 aside at fs/32) at six and eight taps,
  and the four-tap table's -576, computed a last bit low, floored to -577.
  Nine pairs of NumPy and SciPy versions, from 1.24/1.9 to 2.4/1.17, gave
  the same difference. Commit 7a4a4b2 mended the generator (*Tavira-TR
  specification*, section Coefficients): the program runs over the table's
  entries, a second program takes the segment's end with the smallest outer
  first-order coefficient, and values are rounded to six decimals of an LSB
  before the floor. It writes the committed package byte for byte on this
  machine, and its error table and width study are unchanged. The RTL is
  unchanged.
* The pin stretches of the west and east edges face the middle macros, so
  the AFE pins stand beside ``u_err_sram_0``'s channel (design review row
  E5). Their link is the shortest of all.
