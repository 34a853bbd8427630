Cells and power by unit, release 1.2
====================================

Run B2 splits layout R15 (the RTL of commit 8fc416e) in the same way as run
B1 split release 1.1: ``scripts/unit_breakdown.py --parts 1.2`` on the
synthesized netlist for cells, and on the routed netlist with sign-off's
typical-corner parasitics and the workload's pin activity for power. The
power inputs are those of run W11, the whole sign-off of R15, copied out
of its folder first. The script's sum over the instances, 66.130 mW, equals
the timer's total, and with the 42 mW of ``power.macro_mw`` it gives
sign-off's 108.13 mW. The method is that of run B1 (*Cells and power by
unit, release 1.1*).

Units
-----

Logic power is the routed power without the macros. The macros' own
Liberty power is 32.663 mW against 32.664 mW in release 1.1.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, synthesis, 1.1
     - Cells, synthesis, 1.2
     - Power, 1.1 (mW)
     - Power, 1.2 (mW)
   * - ``u_slope_estimator``
     - 17,834
     - 14,660
     - 5.377
     - 3.877
   * - ``u_tone_pipeline``, without its macros
     - 14,861
     - 14,336
     - 8.979
     - 9.031
   * - ``u_resampler``
     - 6,373
     - 6,196
     - 1.899
     - 1.894
   * - ``u_dm_link``
     - 1,636
     - 1,587
     - 0.472
     - 0.467
   * - ``u_loop_filter``
     - 1,189
     - 1,154
     - 0.370
     - 0.370
   * - ``u_afe_fifo``
     - 708
     - 699
     - 0.363
     - 0.361
   * - ``u_status_unit``
     - 160
     - 148
     - 0.318
     - 0.318
   * - Resets, output ports, shared cells
     - 153
     - 150
     - 0.093
     - 0.083
   * - Repair buffers
     - 
     - 
     - 8.556
     - 7.722
   * - Clock-tree buffers
     - 
     - 
     - 7.995
     - 9.247
   * - Hold, port and antenna buffers
     - 
     - 
     - 0.063
     - 0.097
   * - Logic in all
     - 42,914
     - 38,930
     - 34.485
     - 33.467

The cells are the synthesized netlist's without the eight macros, as in
sign-off's ``synth_cells``.

The estimator takes 1.500 mW less, and the repair buffers that reach its
inputs alone take 2.413 mW against 3.124 mW. The clock tree takes 1.252 mW
more. Layout R15's tree has 770 buffers against R13's 732, with 243
``clkbuf_16`` leaf buffers against 156, and its mean arrival at
``ss_100C_1v60`` is 3.74 ns against 3.50 ns. The tree builder's settings
are those of release 1.1, and no other tree was tried.

Slope estimator
---------------

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, 1.1
     - Cells, 1.2
     - Power, 1.1 (mW)
     - Power, 1.2 (mW)
   * - CORDIC
     - 5,192
     - 5,442
     - 2.097
     - 2.091
   * - Products of z
     - 2,881
     - 2,734
     - 0.936
     - 0.536
   * - Phase sums
     - 1,336
     - 1,074
     - 0.448
     - 0.402
   * - Index sums
     - 826
     - 859
     - 0.463
     - 0.473
   * - Solve datapath (multipliers, operand selection, accumulator)
     - 6,127
     - 2,396
     - 1.087
     - 0.007
   * - Delta shift and saturation, with the last add in 1.2
     - 765
     - 1,436
     - 0.004
     - 0.006
   * - D normalization and reciprocal
     - 611
     - 588
     - 0.233
     - 0.233
   * - Solve sequence and control, shared cells
     - 96
     - 131
     - 0.109
     - 0.129
   * - Total
     - 17,834
     - 14,660
     - 5.377
     - 3.877

Cells are from synthesis and power from the routed netlist. In release 1.2
the shift and saturation share the accumulator's last add, which the
script counts as shared by the two parts (725 cells), and the table gives
it to the shift. The solve takes 4,551 cells against 7,599.

The solve datapath's power falls from 1.087 mW to 0.007 mW, because its
operands rest at zero outside its ten passes. The products of z fall by
0.400 mW, more than the hold of the old coefficient at zero explains, since
fewer than 5% of the workload's tones have no update. The rest of
that change was not traced. The CORDIC is unchanged in power,
and its 1.210 mW of register power is the largest single part of the
estimator.

The workload's symbols are about 2,090 cycles apart, so every part that
works per tone is busy for most of the run (run B1). The estimator's
saving on a line with the specification's symbol of 20,000 cycles was not
measured.

What was not done
-----------------

Glitch power is left out, as in sign-off, because the activity comes from
a simulation without delays. Shared cells are counted once and not split.
The attribution of the layout's repair buffers to the unit whose inputs
they reach is the script's, and a buffer that reaches several units is
counted under shared.
