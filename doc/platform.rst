Tavira-TR platform set-up
=========================

Tavira-TR is built on the flow's ``sky130hd`` platform and the sky130A kit,
with a set-up of its own that only removes cells from them or tightens their
data. ``platform/make_platform.py`` writes the whole set-up from the
installed kit, and each generated file says so in its first line
(``rc_fit.json`` in its first key), so you never edit one by hand. The same
set-up is handed to the next block. This guide tells you how to include it,
what you must fit again for your own layout, and what you may keep.

.. list-table::
   :header-rows: 1

   * - File
     - Contents
     - Used by the flow as
   * - ``platform.mk``
     - everything below as make variables
     - an include of the flow's configuration
   * - ``dont_use.txt``
     - cells that no tool may pick, each with its reasons
     - ``DONT_USE_CELLS``
   * - ``cts_cells.txt``
     - the kit's clock buffers and inverters, each used or excluded with a
       reason
     - ``CTS_BUF_LIST``, ``CTS_ROOT_BUFFER``
   * - ``hold_cells.txt``
     - cells for hold repair, with their delays
     - ``HOLD_CELLS``
   * - ``tap_fill_decap.txt``
     - tap, fill and decap cells, each used or excluded with a reason
     - ``TAP_CELL_NAME``, ``FILL_CELLS``, ``DECAP_CELLS``
   * - ``rc_table.tcl``
     - resistance and capacitance of each wiring layer and via
     - ``LAYER_PARASITICS_FILE``
   * - ``rc_fit.json``
     - every figure of the RC table's fit to this block's extraction
     - read by the generator for ``rc_table.tcl``
   * - ``margins.tcl``
     - setup margin of each stage
     - ``stage_margin_ns`` for the stage-margin check, and
       ``STAGE_MARGIN_*_NS`` in ``platform.mk``
   * - ``make_platform.py``
     - the generator
     -
   * - ``net_lengths.tcl``
     - the probes of the global-route estimate for the fit
     -
   * - ``hold_repair.tcl``
     - setup repair with the don't-use list, then hold repair with the
       hold-fix list alone
     - ``repair_setup_and_hold`` in the hooks after the clock tree and the
       global route

The lists give the cell name first on each line, so a script can take the
first word and drop comments.

Including the set-up
--------------------

The set-up reaches the flow through one line of the flow's configuration,
which this block has in ``flow/config.mk``:

.. code-block:: make

   -include $(PROJECT_ROOT)/platform/platform.mk

``platform.mk`` sets ``PLATFORM_SETUP_DIR`` to its own folder and names
``rc_table.tcl`` there as ``LAYER_PARASITICS_FILE``, so the files stay
together wherever you put them. Every other setting is written into the
file itself. The flow's platform adds its own don't-use cells to
``DONT_USE_CELLS``, and the list already holds them.

The stock steps after the clock tree and the global route repair hold with
the whole don't-use list barred, so the hold-fix list takes effect only
through ``hold_repair.tcl``. Set ``SKIP_CTS_REPAIR_TIMING`` and
``SKIP_INCREMENTAL_REPAIR`` to 1, and call ``repair_setup_and_hold`` from
that file in your hooks after the tree and after the global route, as
``flow/post_cts.tcl`` and ``flow/post_global_route.tcl`` do here.

``make handoff`` copies all eleven files to ``build/handoff/views/platform/``,
and that copy is the one handed to the next block. Put it in your
repository as ``platform/`` and include its ``platform.mk`` in the same way.
Where your block has the sky130 SRAM macros too, also write their run-time
views (see *Run-time SRAM views* below).

The stage-margin check reads the margins from ``margins.tcl``.
``platform.mk`` also exports them as ``STAGE_MARGIN_SYNTHESIS_NS``,
``STAGE_MARGIN_PLACEMENT_NS``, ``STAGE_MARGIN_CLOCK_TREE_NS`` and
``STAGE_MARGIN_GLOBAL_ROUTE_NS`` for scripts of your own.

Generating the set-up
---------------------

With ``PDK_ROOT`` and ``FLOW_HOME`` set, run from the project's root::

   python3 platform/make_platform.py
   python3 platform/make_platform.py --runtime build/platform

The first command writes the set-up next to the script, and ``--out DIR``
writes it elsewhere for a comparison. The second writes only the run-time
SRAM views. A third form, ``--fit``, which ``make rc-fit`` calls, rewrites
only ``rc_fit.json`` and ``rc_table.tcl``. The script reads the kit's
Liberty at the three sign-off corners (``ss_100C_1v60``, ``tt_025C_1v80``,
``ff_n40C_1v95``), the flow platform's LEF, GDS and don't-use list, the
kit's list of cells that break DRC, its extraction rules and its nominal
technology LEF. It stops with an error if a file is missing or the kit
differs from what the rules below expect.

The RC table: fit it again
--------------------------

The RC table is this block's, and you must fit it again on your own
layout. Sign-off extracts the layout with the kit's OpenRCX rules, and the
table starts from the same rules. It gives every corner the same layer,
via and signal-wire values, because the layout tool estimates a
global-routed net along its route only while they are the same. Where they
differ between corners, as in this block's first table, it estimates every
net from the centres of its routing cells with a stub from each pin, and
short nets read several times their extracted capacitance (run record *RC
table refit*). The fit scales the rules' capacitance of met1 to met4 by one
factor, so that the estimate of the nets on the worst paths matches their
extraction in total. The factor was 0.961 on layout R6, 0.980 on layout R7
(the table), 0.968 on layout R8, 0.971 on layout R9 (release 1.0),
0.972 on layout R13 (release 1.1) and 0.970 on layout R15 (release 1.2).

Start your block from the rules alone, which read the nets of this block's
worst paths 2 to 4% heavy. Delete ``rc_fit.json`` from your copy and run
``make_platform.py`` again, which writes a first table from the rules.
Then:

1. Route the block with that table and run sign-off's extraction on the
   final layout (its parasitics check writes one SPEF a corner under
   ``build/signoff/NAME/parasitics/``).
2. Run ``make rc-fit``. It probes the global-route database with
   ``net_lengths.tcl``, takes the nets of the 500 worst setup paths of the
   extracted layout from ``tests/endpoint_slack.tcl``, and writes
   ``rc_fit.json`` and ``rc_table.tcl``.
3. Build the layout again, since the table is an input of every layout
   step, and run ``make rc-correlation`` on the new layout and its
   extraction. Run ``make rc-fit`` once more. While every corner's factor
   moves by less than 2%, it keeps the table and records the refit in
   ``rc_fit.json``, because a smaller move shifts the estimate by about
   20 ps (on layout R8) and would only start another layout.

The targets ``rc-fit`` and ``rc-correlation`` are in ``tests/timing.mk``,
with ``tests/endpoint_slack.tcl`` and ``tests/rc_correlation.py``. Take them
over with the set-up.

The basis
~~~~~~~~~

For each layer from li1 to met5 the starting value is the rules' table for
a wire of minimum width with the layers directly below and above it as
planes (met5 has only the one below). It is read at a neighbor spacing of
one track pitch less the width, and a wire with a neighbor on both sides is
averaged with a wire with none, which stands for half of the tracks in use.
For met1 at the maximum rules, with neighbors 0.20 um away, that is

.. code-block:: text

   (0.053 ground + 2 x 0.083 coupling + 0.098 alone) / 2 = 0.158 fF/um

The resistance is the value of the rules' resistance table for that width,
1.66 ohm/um on met1, which the extraction uses (the capacitance tables
carry a column of half that value). Via resistance comes from the kit's
nominal technology LEF, as in sign-off's extraction, and neither is
fitted. ``rc_table.tcl`` gives these values, with the maximum rules, to
every corner. Only the clock wire of the placement estimate
(``set_wire_rc -clock``) has values of its own for a corner named ``fast``
or ``typical``, which leaves the global-route estimate as it is.

The fit
~~~~~~~

1. ``net_lengths.tcl`` loads the global-route database as the flow does,
   with the same values at both corners, and estimates it once for each
   layer and via, with that layer set to 1 and every other one to a
   millionth. Each estimate is written as SPEF, so that each net's
   capacitance gives its estimated length on the layer and its resistance
   the length or the number of cuts.
2. The nets on the 500 worst setup paths of the extracted layout are
   counted, once for each path that passes through them.
3. For each corner, the rules' capacitance of met1 to met4 is multiplied by
   one factor, so that the summed capacitance along the paths equals the
   extracted sum. Layers with no estimated wire (li1 and met5 here) keep the
   rules. Only the slow corner's factor enters the table, and
   ``rc_fit.json`` records the others.

A fit layer by layer moved single layers by 12 to 16% from one layout to
the next, because short nets share met1 and met2, and did no better on a
layout that it was not fitted on, so one factor is kept.

.. list-table:: Table values, fitted on layout R7 (kohm and pF per um, kohm per cut)
   :header-rows: 1

   * - Layer
     - Resistance
     - Capacitance, rules
     - Capacitance, table (0.980 times the rules)
   * - met1
     - 1.66e-03
     - 1.58e-04
     - 1.55e-04
   * - met2
     - 1.66e-03
     - 1.39e-04
     - 1.36e-04
   * - met3
     - 2.32e-04
     - 1.78e-04
     - 1.74e-04
   * - met4
     - 2.32e-04
     - 1.48e-04
     - 1.45e-04
   * - mcon
     - 9.30e-03
     -
     -
   * - via
     - 4.50e-03
     -
     -
   * - via2
     - 3.41e-03
     -
     -
   * - via3
     - 3.41e-03
     -
     -

RC correlation
~~~~~~~~~~~~~~

``make rc-correlation`` times the global-route database with the table,
with both corners loaded as in the flow, and the final database with
sign-off's ``ss_100C_1v60`` SPEF, with the slow corner alone as in sign-off.
It takes the 500 worst setup endpoints of the extracted layout. Every
endpoint's slack after global route must lie within 0.5 ns of its extracted
slack (4% of the period) and the median of the differences within
0.125 ns (1%). It fails when a database, the SPEF or an endpoint is
missing.

.. list-table::
   :header-rows: 1

   * - Table, layout
     - Worst difference (limit 0.500 ns)
     - Median difference (limit 0.125 ns)
   * - First table (per corner, fitted on R4), R6
     - 0.475 ns
     - 0.089 ns
   * - First table, R7
     - 0.574 ns
     - 0.168 ns
   * - One factor (fitted on R7), R7
     - 0.167 ns
     - 0.041 ns
   * - One factor (fitted on R7), R8
     - 0.218 ns
     - 0.034 ns
   * - One factor (fitted on R7), R9, release 1.0
     - 0.138 ns
     - 0.031 ns
   * - One factor (fitted on R7), R13, release 1.1
     - 0.150 ns
     - 0.036 ns
   * - One factor (fitted on R7), R15, release 1.2
     - 0.145 ns
     - 0.033 ns

Cell lists: keep them
---------------------

The cell lists follow from the kit and from a few facts of the block, so you
may keep them where your block shares those facts. The table says which
reason rests on what.

.. list-table::
   :header-rows: 1

   * - List
     - Rests on the kit
     - Rests on this block
   * - Don't-use
     - the flow platform's list, the kit's list of cells that break DRC,
       weak drive at the slow corner, delay cells, cells missing from the
       flow's GDS
     - one supply, no latches, scan-capable clock gates, no tri-state net
   * - Clock tree
     - the load at which each buffer reaches 150 ps
     - a leaf of about ten registers, and a tree of buffers only
   * - Hold
     - delay per area at the fast corner
     -
   * - Tap, fill, decap
     - the tap that ties both wells, cells missing from the flow's GDS
     - one supply

A block with a second supply, latches, tri-state buses or another clock-pin
slew limit must generate the lists again with those reasons changed in
``make_platform.py``.

Don't-use cells
~~~~~~~~~~~~~~~

A cell is excluded for any of these reasons.

.. list-table::
   :header-rows: 1

   * - Reason
     - Cells
   * - On the flow platform's own list
     - ``probe_p_8``, ``probec_p_8`` (probe points with shapes on every
       metal layer) and the 35 ``lpflow_*`` cells (KAPWR rail, isolation,
       level shift, bleeder). The block has one supply.
   * - On the kit's list of cells that break DRC when placed
     - ``a2111oi_0``, ``a21boi_0``, ``and2_0``, ``buf_16``,
       ``clkdlybuf4s15_1``, ``clkdlybuf4s18_1``, ``fa_4``, ``mux4_4``,
       ``o21ai_0``, ``o311ai_0``, ``or2_0``, ``xor3_*``, ``xnor3_*``
   * - Weak drive at the slow corner
     - ``a2111oi_1``, ``nor4_1``, ``nor4b_1``, ``nor4bb_1``, ``o41ai_1``
       (and ``a2111oi_0``, ``o311ai_0``)
   * - Delay cell
     - every ``dlygate4sd*``, ``dlymetal6s*`` and ``clkdlybuf4s*``. Those on
       the hold list are freed for hold repair only.
   * - Latch
     - ``dlx*``, ``dlr*``. The block has none, and sign-off fails a latch
       that isn't listed.
   * - Clock gate without a test enable
     - ``dlclkp_*``. The block's gates are ``sdlclkp``, which scan can hold
       open.
   * - Tri-state output
     - ``ebufn_*``, ``einvn_*``, ``einvp_*``. No net of the block has
       several drivers.
   * - Spare-gate block
     - ``macro_sparecell``
   * - Not in the flow's GDS
     - ``sky130_ef_sc_hd__decap_12``, ``fill_8``, ``fill_12`` and
       ``fakediode_2``, whose abstracts are in the flow's LEF but whose
       layout is not in its GDS

A cell has weak drive when its worst output transition at ``ss_100C_1v60``
exceeds 1.2 ns with 17.5 fF of load and an input transition of 79 ps. Both
are index points of the kit's tables. The load is about four gate inputs
and 60 um of wire, and 1.2 ns is 80% of the library's transition limit of
1.5 ns, so such a cell leaves no room for one more load. The five cells of
size 1 on the list reach 1.31 to 1.57 ns there.

The kit also ships ``no_synth.cells``, which is not taken over, because it
bars every cell of size 1, every scan flop and the ``sdlclkp`` clock gate
that the block needs.

Clock-tree cells
~~~~~~~~~~~~~~~~

The tree is built of ``clkbuf_4`` and ``clkbuf_8``, with ``clkbuf_16`` at
the root. A buffer is kept when it drives a leaf of the tree within
sign-off's clock-pin slew of 150 ps at ``tt_025C_1v80``. A leaf of ten
registers is about 30 fF (ten clock pins of 1.8 fF and 70 um of met3).

.. list-table::
   :header-rows: 1

   * - Cell
     - Load at 150 ps, typical corner
     - Use
   * - ``clkbuf_1``
     - 11.9 fF
     - excluded, below a leaf
   * - ``clkbuf_2``
     - 26.2 fF
     - excluded, below a leaf
   * - ``clkbuf_4``
     - 46.9 fF
     - tree
   * - ``clkbuf_8``
     - 81.4 fF
     - tree
   * - ``clkbuf_16``
     - 133.3 fF
     - root

Every ``clkinv`` and ``clkinvlp`` size is excluded because the tree builder
inserts buffers only. The ``clkdlybuf4s*`` delay cells are excluded because
the derates turn their insertion delay into skew, and the ``lpflow`` clock
cells for the reason above.

Hold cells
~~~~~~~~~~

Hold repair adds delay at ``ff_n40C_1v95``, so a delay cell earns its place
only if it gives more hold delay per area than a chain of ``buf_1``, the
smallest buffer, which the repair can always use. Delays are the least of
rise and fall, with 79 ps in and 5.4 fF of load.

.. list-table::
   :header-rows: 1

   * - Cell
     - Delay, fast corner
     - Per area
     - Delay, slow corner
   * - ``buf_1``
     - 0.073 ns
     - 0.0195 ns/um2
     - 0.187 ns
   * - ``clkdlybuf4s50_1``
     - 0.307 ns
     - 0.0307 ns/um2
     - 0.744 ns
   * - ``dlygate4sd3_1``
     - 0.392 ns
     - 0.0391 ns/um2
     - 1.081 ns

The other delay cells give 0.007 to 0.018 ns/um2, less than ``buf_1``, and
``clkdlybuf4s50_2`` gives less than its size-1 twin. Each hold cell costs
2.4 to 2.8 times its hold delay at the slow corner, so the repair should
put it only where setup has that much to spare. The two delay cells stay
on the don't-use list, and the flow frees them with ``unset_dont_use`` for
the hold repair alone, after the clock tree and on the global routes, and
then bars them again. For the hold repair it bars every other buffer, so
that the repair takes the list's three cells and no other, such as
``clkbuf_1``. ``make hold-repair-check`` reads the logs of both steps and
fails if a hold repair ran with a cell of the list barred or added another
buffer, or if a setup repair ran with a delay cell free.

Taps, fill and decap
~~~~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Use
     - Cells
     - Reason for the others
   * - Tap
     - ``tapvpwrvgnd_1``, which ties the n-well to VPWR and the p-well to
       VGND
     - ``tapvgnd_1`` and ``tapvgnd2_1`` tie only the p-well. ``tap_1`` and
       ``tap_2`` bring both wells out on pins of their own for a bias
       supply. The ``lpflow`` level shifters with taps are low-power cells.
   * - Fill
     - ``fill_1``, ``fill_2``, ``fill_4``, ``fill_8``
     - The ``sky130_ef_sc_hd__fill_*`` cells have no layout in the flow's
       GDS.
   * - Decap
     - ``decap_3``, ``decap_4``, ``decap_6``, ``decap_8``, ``decap_12``
     - ``sky130_ef_sc_hd__decap_12`` has no layout in the flow's GDS, and
       the ``lpflow_decapkapwr_*`` cells sit on the KAPWR rail.

Stage margins: keep them with care
----------------------------------

Each stage's worst setup slack is expected to shrink by the time the layout
is routed and extracted. The margin is how far it may shrink, so the routed
and extracted worst slack must be no worse than each stage's worst slack
less its margin. ``make stage-margins`` times each stage's database at
``ss_100C_1v60`` in ``func``, the way the flow reports it, and takes the
routed and extracted worst slack from sign-off's report. Only setup checks
count, since the synthesized netlist has no reset tree and its recovery
slack means nothing. The estimated stages are timed with both corners
loaded, as the flow does.

.. list-table:: Stage margins on layout R6, run W3 (routed and extracted worst setup slack 0.805 ns)
   :header-rows: 1

   * - Stage
     - Database and wires
     - Margin
     - Worst setup slack
     - Floor
   * - Synthesis
     - synthesized netlist, no wires, ideal clocks
     - 1.0 ns
     - 0.923 ns
     - -0.077 ns
   * - Placement
     - detailed placement, placement estimate, ideal clocks
     - 0.5 ns
     - 0.195 ns
     - -0.305 ns
   * - Clock tree
     - after the tree and its repair, placement estimate, propagated clocks
     - 0.3 ns
     - 0.334 ns
     - 0.034 ns
   * - Global route
     - after global route and its repair, global-route estimate,
       propagated clocks
     - 0.2 ns
     - 0.950 ns
     - 0.750 ns

The margins are the plan's. On layout R4 no stage used any of its margin.
On R6 the routed slack came 0.118 ns below the synthesis figure and
0.145 ns below the global-route figure, so three quarters of the
global-route margin of 0.2 ns was used, while placement and the clock tree
used none. You may keep the margins, with care. The global-route margin
rests on the RC table, so it holds only once your table is fitted and
passes ``make rc-correlation``, and it must stay larger than the median
difference that the correlation allows (0.125 ns). The placement and
clock-tree margins were never reached on this block, because the repairs
after the tree and after global route gained more than the wires cost, so
they say little about a block whose repairs gain less. To change a margin,
edit ``STAGE_MARGINS_NS`` in ``make_platform.py`` and generate the set-up
again.

Run-time SRAM views
-------------------

The Liberty of the two SRAM macros (``sky130_sram_2kbyte_1rw1r_32x512_8``
and ``sky130_sram_1kbyte_1rw1r_8x1024_8``) limits the slew at ``addr0``,
``addr1`` and ``wmask0`` to 0.04 ns, which no cell meets, so repair at the
slow corner can't finish. ``--runtime DIR`` writes copies of both views into
``DIR`` without those three limits and with nothing else changed. The pins
then have no limit of their own, and the SDC's limit of 0.5 ns on the whole
design holds them in the flow as it does in sign-off. The copies are never
committed, and sign-off keeps reading the kit's views and lists the pins
(*Tavira-TR constraints*, section *Slew limit*).
