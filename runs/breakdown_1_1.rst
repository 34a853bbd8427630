Cells and power by unit, release 1.1
====================================

Run B1 splits release 1.1 (commit 5c7f763) into its units, and the slope
estimator into its parts, by cells and by workload power. The cell counts
come from the synthesized netlist and from the routed netlist. The power
comes from the routed netlist with the typical-corner parasitics and the
pin activity of the bench's workload run (mode ``func``, corner
``tt_025C_1v80``), taken from a clean rebuild of 5c7f763 that ended in
SIGNOFF PASS with 109.15 mW. Figures of the eight
SRAM macros rest on their typical-only Liberty views and are estimates.

Method
------

Registers, clock gates and macros belong to the unit named first in their
instance name, and the estimator's registers belong to a part by the table
for release 1.1 at the top of ``scripts/unit_breakdown.py``. A
combinational cell belongs to the unit or part whose register, clock-gate,
macro or output-port inputs it reaches through combinational cells alone.
A cell that reaches those of several is counted once, in a shared row, and
is not split, because there are few of them (138 cells of 42,922 in
synthesis). Cells that the layout added are counted by kind. The power is
the timer's per-instance power (OpenSTA ``report_power -instances``),
summed with the same attribution.

Units
-----

The eight macros are instances of ``u_tone_pipeline`` and are given apart
from it. The routed power is Liberty's alone, without the 42 mW that
sign-off adds to the macros (see below). The layout's 409,096 tap, fill and
decap cells are not in the netlist, and sign-off's instance table gives
them 0.0005 mW in all.

.. list-table::
   :header-rows: 1

   * - Unit
     - Cells, synthesis
     - Cells, routed
     - Registers and clock gates
     - Power, routed (mW)
   * - ``u_slope_estimator``
     - 17,834
     - 17,522
     - 1,362
     - 5.377
   * - ``u_tone_pipeline``, without its macros
     - 14,861
     - 14,436
     - 1,882
     - 8.979
   * - SRAM macros
     - 8
     - 8
     - 
     - 32.664
   * - ``u_resampler``
     - 6,373
     - 6,312
     - 1,065
     - 1.899
   * - ``u_dm_link``
     - 1,636
     - 1,566
     - 863
     - 0.472
   * - ``u_loop_filter``
     - 1,189
     - 1,152
     - 103
     - 0.370
   * - ``u_afe_fifo``
     - 708
     - 708
     - 364
     - 0.363
   * - ``u_status_unit``
     - 160
     - 154
     - 81
     - 0.318
   * - ``u_afe_reset`` and ``u_core_reset``
     - 4
     - 6
     - 4
     - 0.010
   * - Output ports only
     - 11
     - 1
     - 
     - 0.007
   * - Shared by two or more units
     - 138
     - 120
     - 
     - 0.076
   * - Repair buffers
     - 
     - 15,355
     - 
     - 8.556
   * - Clock-tree buffers
     - 
     - 732
     - 
     - 7.995
   * - Hold, port and antenna buffers, antenna diodes
     - 
     - 319
     - 
     - 0.063
   * - Total
     - 42,922
     - 58,391
     - 5,724
     - 67.149

Of the layout's buffers, 5,376 reach the estimator's inputs alone and take
3.124 mW, and 6,896 reach the tone pipeline's alone and take 9.094 mW.

Slope estimator
---------------

The last column is the arithmetic of each part in the RTL of 5c7f763 and
how often it is used. An update is one coefficient write-back of a
weighted tone, an early slot is one weighted tone as it issues, and both
come at most once a cycle.

.. list-table::
   :header-rows: 1

   * - Part
     - Cells, synthesis
     - Cells, routed
     - Registers and clock gates
     - Power (mW)
     - Of it registers (mW)
     - Arithmetic and duty
   * - Solve datapath
     - 6,127
     - 6,001
     - 309
     - 1.087
     - 0.022
     - five partial products (9 x 44, 8 x 44, 9 x 33, 9 x 33 and 8 x 33
       bits) and a six-term 77-bit sum, three passes per symbol
   * - CORDIC
     - 5,192
     - 5,141
     - 591
     - 2.097
     - 1.261
     - 15 iterations in seven stages and an output stage on 26-bit X
       and Y, with the 19-bit tag carried through every stage, once per
       update
   * - Products
     - 2,881
     - 2,813
     - 148
     - 0.936
     - 0.291
     - four 16 x 16 products and w * k (4 x 11), once per update
   * - Phase sums
     - 1,336
     - 1,298
     - 77
     - 0.448
     - 0.170
     - w * phase (5 x 19) and wk * phase (16 x 19) into 33- and 44-bit
       sums, once per update
   * - Index sums
     - 826
     - 849
     - 118
     - 0.463
     - 0.281
     - w * k (4 x 11), k * k (11 x 11) and w * k * k (4 x 22) into 15-,
       26- and 37-bit sums, once per early slot
   * - Delta shift and saturation
     - 765
     - 728
     - 33
     - 0.004
     - 0.004
     - a 77-bit arithmetic shift by a 6-bit amount and saturation to 32
       bits, once per symbol
   * - D normalization and reciprocal
     - 611
     - 609
     - 62
     - 0.233
     - 0.232
     - leading one of a 52-bit D and its 16-bit mantissa, then a 17-bit
       restoring divide at two bits a cycle, once per symbol
   * - Control
     - 32
     - 32
     - 24
     - 0.095
     - 0.095
     - valid bits, ``update_final``, ``early_final``, seven clock gates
   * - Shared by two or more parts
     - 64
     - 51
     - 
     - 0.014
     - 
     - 
   * - Total
     - 17,834
     - 17,522
     - 1,362
     - 5.377
     - 2.357
     - 

The solve datapath is the largest part and runs three passes per symbol,
where the specification gives a symbol 20,000 cycles. Its logic still
takes 1.065 mW, because its operand multiplexer rests on the denominator
pass, whose operands (``sum_w``, ``sum_kk`` and ``sum_k``) change at every
early slot. A second run with the part cut in two puts 1.078 mW on the
4,822 cells of the partial products, 0.014 mW of it in their registers,
and 0.008 mW on the 1,174 cells of the six-term sum. The D normalization
and reciprocal part is almost all register power, since its 62 registers
are on the ungated clock. In the CORDIC, 133 of the 583 flip-flops carry
the tag. ``early_taken`` is counted as a valid bit under control.

The workload ran 11,927 core cycles (149.1 us) with three symbols of 2,048
tones about 2,090 cycles apart, so the parts that work per tone were busy
for most of the run. Per symbol of 20,000 cycles they would be busy for
about a tenth of it.

Macro power
-----------

Sign-off's macro group of 74.66 mW is Liberty's power of the macros,
32.66 mW, plus the 42 mW of ``power.macro_mw``, which sign-off adds to each
instance of the macro on top of Liberty's power (sign-off command help,
section power). The Liberty views give each of the two clock pins
13.8084 pJ per edge on the 512x32 macro and 9.3891 pJ on the 1024x8 macro,
with the same value under every ``when`` condition, so a macro takes it
whether it is selected or not. At 1.6e8 edges per second that is 4.419 mW
for each 512x32 macro and 3.005 mW for each 1024x8 macro.

.. list-table::
   :header-rows: 1

   * - Macro
     - Count
     - Clock pins (mW)
     - Output switching (mW)
     - Leakage (mW)
     - ``power.macro_mw`` (mW)
     - Total (mW)
   * - 512x32
     - 6
     - 26.512
     - 0.015
     - 0.106
     - 36.00
     - 62.633
   * - 1024x8
     - 2
     - 6.009
     - 0.002
     - 0.019
     - 6.00
     - 12.030
   * - Total
     - 8
     - 32.521
     - 0.017
     - 0.125
     - 42.00
     - 74.663

The switching of the nets into the macros is not in this group. It is
counted on the cells that drive them, and the capacitance of the 422
macro input pins accounts for 0.083 mW of it at the workload's pin
activity. Sign-off's internal, switching and leakage figures (50.58, 16.44
and 0.13 mW) are Liberty's power alone and add up to 67.15 mW, so
109.15 mW is 67.15 mW plus 42 mW. Its clock group (8.19 mW) is the 732
clock-tree buffers (7.995 mW) and the 70 clock gates (0.198 mW).

Power against sign-off
----------------------

.. code-block:: text

   Sum over instances: 67.149 mW (timer's total 67.149 mW)
   Sign-off's instance table: 67.150 mW over 467487 instances, 67.149 mW of it on the 58391 instances here
   Sum with power.macro_mw added: 109.149 mW
   Sign-off's figure: 109.15 mW, difference -0.001 mW (-0.00%)

The rebuild's sign-off report, written when its run ended, agrees with
these sums:

.. code-block:: text

   power_mw=109.1496 internal_power_mw=50.5821 switching_power_mw=16.4414 leakage_power_mw=0.1261
   clock_power_mw=8.1922 sequential_power_mw=10.3625 combinational_power_mw=15.9311 macro_power_mw=74.6638

Every pin of the routed netlist carries the workload's activity (196,853
pins, none left). The timer's own groups put the clock tree under
combinational, because the power run defines no clock, like sign-off's
power run.

Commands
--------

The inputs are copies of the rebuild's synthesized netlist and of its
sign-off layout, parasitics, activity and power folders, in
``build/breakdown``, laid out as ``build/signoff/tavira_tr`` is. To repeat
the run, copy them and run:

.. code-block:: text

   python3 scripts/unit_breakdown.py --netlist build/breakdown/synth/tavira_tr.v \
       --top tavira_tr --parts 1.1 --out build/breakdown/synth_1_1.txt \
       --liberty $PDK_ROOT/sky130A/libs.ref/sky130_fd_sc_hd/lib/sky130_fd_sc_hd__tt_025C_1v80.lib \
       --liberty build/breakdown/signoff/tavira_tr/power/macro0.lib \
       --liberty build/breakdown/signoff/tavira_tr/power/macro1.lib
   python3 scripts/unit_breakdown.py --netlist build/breakdown/signoff/tavira_tr/layout/final.v \
       --def build/breakdown/signoff/tavira_tr/layout/final.def --top tavira_tr --parts 1.1 \
       --build build/breakdown --limits signoff/tavira_tr.limits.toml --signoff-mw 109.15 \
       --out build/breakdown/breakdown_1_1.txt

The first took 11 s. The second took 71 s with 819 MB of memory, 48 s of
it in the timer on 4 threads.

The script was seen to fail, with a message and exit 1, on seven bad
inputs: a netlist line it can't read, a cell that reaches no register,
a register without a unit in its name, a part table that doesn't match the
netlist's registers, a missing activity file, an activity file that leaves
pins without activity, and a timer that fails.

Not done
--------

Glitch power is not counted, because the activity comes from a simulation
without cell delays, as sign-off's does. The synthesized netlist has cell
counts only, since the activity and parasitics name the routed netlist's
pins. Shared cells are counted once and not split between their units.
The part table for the new estimator's register names (``--parts 1.2``) is
not written, and the new estimator was not measured.
