Tavira-TR integration
=====================

Tavira-TR is a hard block of 3,072.80 x 1,920.32 um in sky130hd, one flat
level with eight SRAM macros. ``core_clk`` runs it at 80 MHz, or at 90 MHz in the faster speed grade, and
``afe_clk`` runs its AFE side at 17.664 MHz. Every output leaves a flop and
every input ends at flops, so no path crosses the block from port to port.
This guide gives you what you need to place the block in the chip, feed it,
clock it and time it at the top. The ports and their protocols are
described in *Tavira-TR interface*.

The block is signed off with ``core_clk`` at 80 MHz (12.5 ns, grade
``tavira_tr``) and at 90 MHz (11.111 ns, grade ``tavira_tr_90``) on one
layout. The grades differ in the core period and in the core port budgets,
which are the same shares of it (section Ports). Release 1.7 (commit
101672d, layout R22) replaces release 1.6's R20 with the same function, ports, pins,
outline, macros, power grid, placement and pool of spare cells, 660 cells
in 44 clusters. Only the repair from the clock tree on differs, since hold
is now repaired with the platform's hold-fix list, so the output delays,
the input hold and the port budgets' reference pins have moved a little.

The figures below are those of layout R22. Sign-off figures come from run
W27, the whole sign-off of R22 at both grades with ``--record`` from a
clean checkout, whose figures the release run W28 gave again to the last
digit, and figures read from the views come from the views of
R22, built with ``make handoff`` in W27's checkout from its extraction. The
run record *Hold repair with the hold-fix list* gives the runs. Where a
figure depends on the grade, both are given.

Views
-----

You build the views from the project's root with ``make handoff``, after
``make final`` and the sign-off runs of both grades on the final layout. A release takes them from a whole run, and while you work
the parasitics check alone will do. They are written to
``build/handoff/views/`` and are not kept in the repository. Every view
comes from the final database (``6_final.odb``), the DEF written from it
(``build/flow/tavira_tr.final.def``, which keeps the keep-out's routing
obstructions) and the extraction of the sign-off run on that DEF, so they
all describe one layout. The 90 MHz grade's run (``tavira_tr_90``) extracts
the same DEF to the same SPEF, and the check needs its report as well.

.. list-table::
   :header-rows: 1

   * - View
     - File
     - Source
   * - GDS
     - ``gds/tavira_tr.gds``
     - the signed-off GDS, which ``make final`` shapes to the footprint: the
       keep-out corner is cut out of the boundary and the stream's blockage
       markers are removed
   * - LEF
     - ``lef/tavira_tr.lef``
     - an abstract of the final database with the block's own obstructions
   * - Liberty
     - ``lib/tavira_tr_ss_100C_1v60.lib``, ``_tt_025C_1v80``,
       ``_ff_n40C_1v95``
     - a timing model of the routed block, written in one session a
       corner with only that corner's libraries loaded. The models written
       with either grade's functional SDC are the same to within the last
       printed digit, so they serve both
       grades.
   * - Netlist
     - ``netlist/tavira_tr.v``
     - the routed netlist without taps, fill and decap
   * - Scan chains
     - ``scan/tavira_tr_chains.txt``
     - every chain with its clock, length and ports, and its flops in shift
       order, traced from the netlist view
   * - SPEF
     - ``spef/tavira_tr_CORNER.spef``
     - sign-off's extraction, maximum RC at ``ss_100C_1v60``, nominal at
       ``tt_025C_1v80``, minimum at ``ff_n40C_1v95``
   * - SDC
     - ``sdc/tavira_tr/func.sdc``, ``shift.sdc``,
       ``sdc/tavira_tr_90/func.sdc``, ``shift.sdc``
     - the constraints of both modes for each speed grade, written from the
       project's constraints with the grade's core period in them, so that
       your tool needs no ``CORE_PERIOD``
   * - Platform set-up
     - ``platform/``
     - cell lists with their reasons, the RC table with its fit and its
       generator, and the stage margins, as *Tavira-TR platform set-up*
       describes them
   * - Checksums
     - ``MANIFEST``
     - SHA-256 of every file above, in the format of ``sha256sum -c``

``make handoff`` then runs ``tests/check_handoff.py``. It fails unless every
view is present and matches its checksum, the LEF, the netlist, each
Liberty view and each SPEF carry every port of the RTL top with its
direction, the LEF's size and the GDS's extent equal the die, the keep-out
corner is free in the LEF and in the GDS, the GDS has as many shapes as the
signed-off GDS in every cell and on every layer, the scan chain
description gives the chains of the netlist view flop for flop, each
Liberty view was written at its own corner and equals, to within 0.001 in
each value, the models written with each grade's SDC, each grade's SDC views give its own core period,
port budgets and one-period bounds without reading the environment, and
the sign-off reports were made on the same DEF. ``make handoff-fault`` runs
the check on bad copies of the views, and each must fail on its own item.
The six below concern the layout views, and the cases of the SDC views and
the timing models are listed in *Netlist checks*, section Hand-off views.

.. list-table::
   :header-rows: 1

   * - Fault case
     - Bad view
   * - ``pin``
     - LEF without ``dm_valid``
   * - ``keepout-obs``
     - LEF with a via2 obstruction in the keep-out corner
   * - ``keepout-pin``
     - LEF with a ``VDD`` pin shape on met5 in the keep-out corner
   * - ``keepout-gds``
     - GDS with a standard cell placed in the keep-out corner
   * - ``corner``
     - fast Liberty view with the slow view's delays
   * - ``chains``
     - scan chain description with the first two flops of chain 1 swapped

Placing the block
-----------------

The block is placed in R0 with its origin at the lower-left corner of the
die, and every position in this guide is given so. The abstract is a
rectangle of 3,072.80 x 1,920.32 um (5.90 mm2) of class ``BLOCK``.

Keep-out corner and the monitor
-------------------------------

The north-east corner of the block is kept free for the chip's process and
temperature monitor. The corner is 170 x 170 um, from (2,902.80, 1,750.32)
to (3,072.80, 1,920.32) in the block's coordinates. It holds the monitor's
160 x 160 um square at the die corner and a 10 um halo along its two inner
edges. The block has no cell, wire, strap or pin in the corner on any
layer, and neither the LEF nor the GDS has a shape there.

.. list-table:: The corner in the views of R22
   :header-rows: 1

   * - View
     - Layer
     - What it holds
   * - LEF
     - nwell, pwell, li1, met1 to met4
     - an obstruction of two rectangles that cover the die less the corner
       (5,871,859 um2)
   * - LEF
     - met5
     - 37 obstructions over the supply shapes (3.1% of the die), none in
       the corner
   * - LEF
     - every layer
     - no pin shape in the corner. The nearest signal pins end 344.95 um
       below it on the east edge and 1,289.74 um west of it on the north
       edge.
   * - GDS
     - all 51 layers, 523 cells flattened
     - no shape in the corner. The boundary (235/4) is the L-shaped
       footprint of the block.

The kit's technology LEF has no overlap layer, so the abstract can't carve
the corner out of the block's rectangle, and your placer will see the
monitor inside the block's outline. Place the monitor at (2,912.80,
1,760.32) in the block's coordinates as a fixed instance and waive that
one overlap. Keep your cells out of the 10 um halo. Your routing may reach
the monitor on any layer inside the corner, from the north and the east
die edges, and across the block on met5 between the straps.

The check prints these figures on every run, in lines such as

.. code-block:: text

   LEF: met1 obstructed by 2 shapes, 5,871,859 um2, the die less the keep-out corner
   LEF: met5 obstructed by 37 shapes, 180,397 um2, 3.1% of the die
   LEF: keep-out corner from (2902.8, 1750.32) to (3072.8, 1920.32), 170 um square with its halo
   PASS  LEF: no OBS or pin shape in the keep-out corner on any of its 8 layers (li1, met1, met2, met3, met4, met5, nwell, pwell)
   LEF: east-edge signal pins end at y 1405.37, 344.95 um below the corner
   PASS  GDS: no shape in the keep-out corner on any of its 51 layers, 523 cells flattened

so the table can be refreshed from the release run's output.

Ports
-----

Signal pins are 0.14 um wide on met2 at the north and south edges and
0.30 um wide on met3 at the west and east edges, and each carries its
antenna areas in the LEF. Positions are pin centres along the edge, from
the LEF of R22, where they lie as in R15, R17, R19 and R20. From release 1.4 on, the
flow fixes every signal pin at its place and shape of release 1.3, and the
floorplan check holds every layout to them.

.. list-table::
   :header-rows: 1

   * - Edge
     - Ports
     - Layer
     - Stretch (um)
     - Clock
   * - West
     - ``afe_*`` (18)
     - met3
     - 1,216.18 to 1,405.22
     - ``afe_clk``
   * - South
     - ``fft_smp_*`` (18)
     - met2
     - 92.23 to 107.87
     - ``core_clk``
   * - South
     - ``fft_tone_*`` (47), ``core_clk``, ``core_rst_n``
     - met2
     - 1,577.11 to 1,721.55
     - ``core_clk``
   * - North
     - ``dm_*`` (51)
     - met2
     - 1,560.55 to 1,612.99
     - ``core_clk``
   * - East
     - ``scan_*`` (24)
     - met3
     - 515.78 to 1,405.22
     - ``afe_clk`` for chain 0, otherwise ``core_clk``

The block was signed off to the budgets below, in two modes and at both
speed grades. Each budget is an external delay on the port, counted from the
mean clock arrival at the block's registers. Your side must fit into the
budget, and the block meets the rest of the period. Every input is driven by
``sky130_fd_sc_hd__buf_4`` and every output sees 20 fF.

.. list-table::
   :header-rows: 1

   * - Ports
     - ``func`` at 80 MHz, input and output delay (ns)
     - ``func`` at 90 MHz, input and output delay (ns)
     - ``shift``, input and output delay (ns)
   * - ``afe_*``
     - 26.0 of 56.612
     - 26.0 of 56.612
     - 10.0 of 50
   * - ``fft_*``
     - 5.0 of 12.5
     - 4.444 of 11.111
     - 10.0 of 50
   * - ``dm_*``
     - 6.25 of 12.5
     - 5.556 of 11.111
     - 10.0 of 50
   * - ``scan_*`` on ``core_clk`` (chains 1 and up, ``scan_en``,
       ``scan_mode``)
     - 5.0 of 12.5
     - 4.444 of 11.111
     - 10.0 of 50
   * - ``scan_in[0]``, ``scan_out[0]``
     - 22.64 of 56.612
     - 22.64 of 56.612
     - 10.0 of 50
   * - ``afe_rst_n``, ``core_rst_n``
     - no input delay, at most 12.5 inside the block
     - no input delay, at most 11.111 inside the block
     - as in ``func``

``func`` holds ``scan_en`` and ``scan_mode`` low, and ``shift`` holds both
high with both clocks at 20 MHz. The Liberty views are written in ``func``.
Minimum delays are 0 ns. ``afe_ready`` also falls at any time on a core
reset, outside its budget (section Resets). Each port budget counts from a
reference pin of its clock, a register clock pin whose arrival lies within
a few picoseconds of the clock's mean arrival at every corner, and the SDC
views name these pins, so that they read into any timer without the
sign-off command's SDC helper.

.. list-table:: Reference pins of the port budgets
   :header-rows: 1

   * - Layout
     - ``core_clk``
     - ``afe_clk``
   * - Base (R22)
     - ``u_dm_link.g_entry[8].word[40]$_DFF_P_/CLK``
     - ``u_afe_fifo.g_word[12].word_data[3]$_DFF_P_/CLK``
   * - Compact derivative (C8)
     - ``u_slope_estimator.sum_kp[31]$_DFF_PP0_/CLK``
     - ``u_afe_fifo.g_word[3].word_data[5]$_DFF_P_/CLK``

Clocks
------

``core_clk`` enters on the south edge and ``afe_clk`` on the west edge.
Both are buffered inside the block. The two are asynchronous, and the
block's only crossing is its input FIFO. Give each clock's latency to the
block in your own tree's balance.

.. list-table:: Insertion delay (ns)
   :header-rows: 1

   * - Clock
     - Figure
     - ``ss_100C_1v60``
     - ``tt_025C_1v80``
     - ``ff_n40C_1v95``
   * - ``core_clk``
     - mean arrival at the registers (W27)
     - 3.07
     - 1.72
     - 1.16
   * - ``core_clk``
     - shortest to longest path in the Liberty view
     - 2.78 to 4.60
     - 1.56 to 2.58
     - 1.06 to 1.74
   * - ``afe_clk``
     - mean arrival at the registers (W27)
     - 2.37
     - 1.33
     - 0.89
   * - ``afe_clk``
     - shortest to longest path in the Liberty view
     - 2.12 to 2.31
     - 1.19 to 1.28
     - 0.81 to 0.86

The longest ``core_clk`` path ends at the SRAMs' read clocks, which are
delayed on purpose behind their read-data capture flops. The port
registers lie within 128 ps of the mean arrival for ``core_clk`` at
``ss_100C_1v60`` (W27), and the clock-pin slew is at most 109 ps at
``tt_025C_1v80``. The tree is the same at both grades. In release 1.4 the
``core_clk`` registers saw the clock at 3.56, 2.00 and 1.34 ns, and the
``afe_clk`` registers at 1.79, 1.00 and 0.67 ns.

Because every output leaves a register, its delay includes the insertion
delay. ``dm_valid`` appears 4.69 ns after the rising edge of ``core_clk``
at ``ss_100C_1v60`` with 20 fF, 2.57 ns at ``tt_025C_1v80`` and 1.71 ns at
``ff_n40C_1v95`` (release 1.4: 5.53 ns at ``ss_100C_1v60``). For the same
reason an input must be held after the edge. The hold constraints of the
``ff_n40C_1v95`` view on ``core_clk`` inputs reach 0.77 to 1.06 ns over the
view's input slews (``fft_tone_config``), and 0.32 to 0.67 ns on
``afe_clk`` inputs (``scan_in[0]``), unless your tree gives the block's
clock pin that much of the latency. In release 1.4 they reached 1.13 ns and
0.51 ns. The hold at the pin is the same at both grades, since the
views are.

Each SRAM port's clock passes through a clock gate that its select opens,
so a port's clock pin toggles only in the cycles that use the port: on the
workload, 13% to 34% of the cycles (run record *Clock gates on the
workload*). In ``shift`` mode ``scan_en`` opens every gate, and the macros
see the free clock with both ports deselected by ``scan_mode``. Nothing of
this shows at the ports, but a test of the SRAMs through the block must
select a port to clock it.

Time the top with each corner's Liberty view in a session of its own, with
setup at ``ss_100C_1v60`` and hold at ``ff_n40C_1v95``. With several corners
loaded, a model takes the slow corner's delays at the fast corner and
hides hold misses, which is why the check compares the views' clock-to-output.
For flat timing you can use the netlist, the SPEF of the corner and the
SDC of the mode instead.

Supply
------

The block has one supply, ``VDD`` at the corner's voltage, and ground
``VSS``. The supply pins are the last 10 um of the horizontal met5 straps
at the west and east die edges, 1.6 um wide, with ``VDD`` at y = 32.64 +
108.8 n um and ``VSS`` at y = 87.04 + 108.8 n um. The two northernmost
``VDD`` straps and the northernmost ``VSS`` strap end at the keep-out, so
they have a west pin alone.

.. list-table::
   :header-rows: 1

   * - Net
     - West pins
     - East pins
   * - ``VDD``
     - 18
     - 16
   * - ``VSS``
     - 17
     - 16

The macros take their ``vccd1`` and ``vssd1`` from these nets inside the
block. Sign-off fed the block at the middle of every pin and at no other
point, so connect every pin at both edges.

The static drop budget of 3% per rail is shared with the chip, because the
drops add. The block may drop 1.5% from its met5 pins to its cells, and your
grid may drop 1.5% from the chip's supply to those pins.

.. list-table:: Power and static drop, run W27
   :header-rows: 1

   * - Figure
     - 80 MHz grade
     - 90 MHz grade
   * - Power on the workload run at ``tt_025C_1v80``
     - 78.2 mW, of which 49.1 mW in the macros and 7.2 mW in the clock
       network
     - 79.3 mW, of which 49.2 mW in the macros and 7.7 mW in the clock
       network
   * - Limit (the specification's goal)
     - 82 mW
     - 88 mW
   * - Leakage
     - 0.13 mW
     - 0.13 mW
   * - Static drop from the met5 pins, ``VDD``
     - 0.62% (11.1 mV) at ``u_tone_pipeline.u_err_sram_1``
     - 0.63% (11.3 mV) at ``u_tone_pipeline.u_err_sram_1``
   * - Static drop from the met5 pins, ``VSS``
     - 0.68% (12.3 mV) at ``u_tone_pipeline.u_err_sram_1``
     - 0.69% (12.4 mV) at ``u_tone_pipeline.u_err_sram_1``
   * - Limit for the block
     - 1.5% per rail
     - 1.5% per rail

The macros' 49.1 mW at 80 MHz is their Liberty power, 7.1 mW, the energy that each
clock pin takes at the edges that its gate passes, plus the 6 mW and 3 mW
per macro that the specification gives, which sign-off adds on top (run
record *Cells and power by unit, release 1.1*). If you take the
specification's figures as each macro's whole power, the macros' current
and the drop above are pessimistic. The kit's Liberty charges a clock
pin's energy whatever the select, so the 25.5 mW saved since release 1.3
is the model's, and the macro's own circuit may save part of it already.

Layers over the block
---------------------

.. list-table::
   :header-rows: 1

   * - Layer
     - Inside the block
     - Your routing over the block
   * - li1, met1 to met4
     - cells, signals and clocks, met4 supply straps
     - not allowed outside the keep-out corner
   * - met5
     - horizontal supply straps, one of each net per 108.8 um, and two
       further ``VSS`` straps at y = 22.1 um and y = 1,868.3 um
     - allowed between the straps, which the LEF obstructs one by one
   * - every layer
     - nothing in the keep-out corner
     - allowed in the corner

Scan chains
-----------

Full scan covers both domains with eleven chains, which never mix the two
clocks. In ``shift`` both clocks run at 20 MHz with ``scan_en`` and
``scan_mode`` high. Each chain shifts on the rising edge of its clock, and
its output comes straight from its last flop.

.. list-table:: Chains, layout R22
   :header-rows: 1

   * - Chain
     - Clock
     - Flops
     - Ports
   * - 0
     - ``afe_clk``
     - 273
     - ``scan_in[0]``, ``scan_out[0]``
   * - 1 to 10
     - ``core_clk``
     - 516, and 515 in chain 10
     - ``scan_in[1]`` to ``scan_in[10]``, ``scan_out[1]`` to
       ``scan_out[10]``

The 88 spare scan flops of R22 are tied low and belong to no chain.

The hand-off carries every chain flop by flop in
``scan/tavira_tr_chains.txt``, traced from the netlist view. Take the
chain order from this file, because a metal-only ECO can add flops that the
flow's own stitch report does not know. A line ``chain N CLOCK LENGTH scan_in[N] scan_out[N]`` opens each
chain, and its flops follow one a line in shift order, from the flop fed by
``scan_in[N]`` to the flop that drives ``scan_out[N]``. Instance names are
those of the netlist view without the Verilog escape character, and lines
that begin with ``#`` are comments. A flop that holds the complement of the
bit shifted in would be marked ``inverted``, and a chain whose output is
inverted would be marked ``inverting`` on its first line. No chain of R22
inverts.

``scan_mode`` bypasses both reset synchronizers, so the reset ports clear
the registers directly, and it deselects every SRAM, so the tables are not
written during test. Hold both resets inactive while the chains shift. In
functional use ``scan_en`` and ``scan_mode`` must be held low.

Resets
------

Each domain has an active-low reset of its own, asserted asynchronously and
released through a two-stage synchronizer in that domain. You may assert
either reset alone at any time, and the other domain keeps running. No
port accepts a transfer while the logic behind it is in reset.

.. list-table::
   :header-rows: 1

   * - Reset
     - What it clears
     - What you see at the ports
   * - ``afe_rst_n`` alone
     - the FIFO's write side and the lost-sample counter, and through the
       handshake the FIFO's read side and the resampler's delay line. The
       NCO and the tones are undisturbed.
     - ``afe_ready`` low until the handshake completes, at most 5
       ``afe_clk`` edges after the pin is released, and a gap in
       ``fft_smp_valid`` until the delay line has filled again
   * - ``core_rst_n`` alone
     - every core register, then a sweep of 1,024 cycles that initializes
       the SRAM tables. The AFE side's lost-sample counter keeps counting.
     - ``fft_tone_ready``, ``fft_smp_valid`` and ``dm_valid`` low through
       the reset and the sweep, and ``afe_ready`` low until the handshake
       completes, at most 5 ``afe_clk`` edges after ``core_rst_n`` is
       released, during the sweep

``afe_ready`` is cleared asynchronously when ``core_rst_n`` is asserted, at
any time relative to ``afe_clk``, so it can fall inside the setup window of
the AFE's flops that sample it. A sample offered at that edge is discarded,
and it may or may not be counted as lost.

Spare cells
-----------

The block carries 660 spare cells in 44 clusters of 15 over its logic
(*Tavira-TR implementation*, section Spare cells), so that you can ask for
a later change of function in metal alone. Each cluster holds two
``inv_2``, two ``nand2_2``, two ``nor2_2``, one each of ``a21oi_2``,
``o21ai_2``, ``xor2_2``, ``mux2_2``, ``buf_4`` and ``dlygate4sd3_1``, two
scan flops ``sdfrtp_1`` and a tie cell. Every input is tied low by the
cluster's tie cell, the outputs are open, and the flops' clocks are tied,
so the pool draws leakage only. The table of every spare, with its master,
place and cluster, is the run record *Spare cells*
(``runs/spare_cells.rst``), written from R22's DEF by
``scripts/spare_table.py``. R22 uses none of them.

A metal-only change keeps every layer below ``mcon`` as it is. The project's
ECO check compares those layers of the GDS and the placed components of
the DEF with the base layout, and the base layout's DEF is held to its
recorded hash (``runs/base_layout.sha256``).

What the figures rest on
------------------------

* The SRAMs have a typical Liberty view only. Every corner uses it, with a
  10% derate on the macros against 5% on the cells, so slack through a
  macro, the power and the drop are estimates. No port arc passes through a
  macro.
* The drop rests on the macro powers of the specification, 6 mW for each
  512x32 macro and 3 mW for each 1024x8 macro, and on the activity of the
  testbench's workload run, taken without cell delays, so glitch power is
  left out.
* The timing model leaves out exceptions given with ``-through`` or
  ``-to``. In this block those are the bounds on the input FIFO's
  crossings, which lie wholly inside, so no port arc changes.
* The GDS holds the SRAM macros as the kit draws them, and sign-off's DRC
  and LVS treat them as black boxes. No metal fill is added, so the density
  rules are yours to meet at the top.
* The block holds 5.5 nF of decap between its rails (1.67 mm2 of decap
  cells), an estimate from an AC simulation of each cell at ``tt``. The
  capacitance inside the SRAMs is not known and not counted.

Compact derivative
------------------

The compact derivative, ``tavira_tr_compact``, is the 80 MHz grade laid out
for the two-line chip's slot. Its ports, clocks, constraints and timing
budgets are those of ``tavira_tr`` in the sections above, and it has no
90 MHz grade. What differs is the outline, the places of the pins, macros
and feed points, and the figures measured on its layout. You build it and
its views with ``make VARIANT=compact``.

Outline and keep-out
~~~~~~~~~~~~~~~~~~~~

The block is placed in R0 with its origin at the lower-left corner of the
die. The abstract is a rectangle of 2,099.90 x 2,099.84 um (4.41 mm2) of
class ``BLOCK``. The keep-out for the monitor is the corner from
(1,929.90, 1,929.84) to (2,099.90, 2,099.84) um, with the same rules as in
the base layout: no pin on the 170 um of either edge beside it, and no
shape of the block on any layer inside it.

Pins
~~~~

Every signal pin keeps the edge and layer that it has in the base layout,
and the links keep their order along each edge. The exact shapes are
listed in ``flow/compact_pins.txt`` (database units of 1 nm, lower-left and
upper-right corners), and the abstract carries them.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge, layer
     - Span of pin centres (um)
   * - ``afe_*`` (18)
     - west, met3
     - y 1,187.6 to 1,242.0
   * - ``fft_smp_*`` (18)
     - south, met2
     - x 54.5 to 70.2
   * - ``fft_tone_*`` (47), ``core_clk``, ``core_rst_n``
     - south, met2
     - x 754.6 to 823.6 (``core_clk`` at 814.4)
   * - ``dm_*`` (51)
     - north, met2
     - x 777.6 to 823.6
   * - ``scan_*`` (24)
     - east, met3
     - y 564.7 to 1,421.5

Supply and feed points
~~~~~~~~~~~~~~~~~~~~~~

The supply pins are the last 10 um of the horizontal met5 straps at the
west and east die edges, 1.6 um wide, on the base layout's pitch: ``VDD``
at y = 32.64 + 108.8 n um and ``VSS`` at y = 87.04 + 108.8 n um. The
northernmost ``VDD`` and ``VSS`` straps end at the keep-out and have a west
pin alone. Sign-off feeds the nets at these pins and nowhere else
(``signoff/tavira_tr_compact_layout.toml``).

.. list-table::
   :header-rows: 1

   * - Net
     - West pins (x = 5.00 um)
     - East pins (x = 2,094.90 um)
   * - ``VDD``
     - 19, y 32.64 to 1,991.04
     - 18, y 32.64 to 1,882.24
   * - ``VSS``
     - 19, y 87.04 to 2,045.44
     - 17, y 87.04 to 1,827.84

Macros
~~~~~~

.. list-table::
   :header-rows: 1

   * - Instance
     - Orientation
     - Lower-left corner (um)
   * - ``u_coef_sram_0``, ``u_coef_sram_1``, ``u_bits_sram_0``
     - R0
     - (70.84, 68.00), (824.32, 68.00), (1,572.74, 68.00)
   * - ``u_coef_sram_2``, ``u_coef_sram_3``, ``u_bits_sram_1``
     - MX
     - (70.84, 1,615.68), (824.32, 1,615.68), (1,572.74, 1,422.56)
   * - ``u_err_sram_0``, ``u_err_sram_1``
     - R0
     - (65.78, 873.12), (1,350.10, 761.60)

The macros block met1 to met4 over their area as in the base layout, and
the chip may route over the block on met5 between the supply straps.

Timing and power
~~~~~~~~~~~~~~~~

The figures below come from run W27 on layout C8, at 12.5 ns. C8 replaces
release 1.6's C6 as R22 replaces R20.

.. list-table::
   :header-rows: 1

   * - Figure
     - C8
   * - ``core_clk`` mean arrival at the registers, ss / tt / ff
     - 3.33 / 1.86 / 1.25 ns
   * - ``afe_clk`` mean arrival at the registers, ss / tt / ff
     - 1.32 / 0.73 / 0.49 ns
   * - Hold that an input needs in the ff view, ``core_clk`` / ``afe_clk``
     - up to 1.097 ns (``fft_tone_data[12]``) / 0.319 ns (``afe_data[11]``)
   * - Setup and hold slack inside the block
     - +1.384 ns, +0.096 ns
   * - Workload power, with the macros' 42 mW
     - 79.14 mW
   * - Static drop from the met5 pins, ``VDD`` / ``VSS``
     - 0.40% / 0.37%

The Liberty, SPEF and SDC views come from ``make VARIANT=compact
handoff`` in ``build/compact/handoff/views``, with the same names as the
base layout's.
