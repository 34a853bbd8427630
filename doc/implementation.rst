Tavira-TR implementation
========================

This guide takes Tavira-TR from its placed database to a routed database,
a GDS and the whole sign-off. The floorplan, placement and scan chains
before that point are described in *Tavira-TR floorplan*, and the tools
behind each step in *Tools of the flow*. The figures below come from
routed run R6 and are marked with their run where they come from another.
The runs themselves are recorded in ``runs/``.

Running the flow
----------------

From the project's root, with ``PDK_ROOT`` and ``FLOW_HOME`` set:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make cts``
     - clock tree, repair after the tree and the read-data capture clock
       check, in ``build/flow/results/``
   * - ``make route``
     - global route with antenna repair, decap, detailed route and fill cells
   * - ``make final``
     - final database and DEF, routed netlist, GDS and the capture clock
       check on the extracted design
   * - ``make signoff``
     - the project's own checks and the whole sign-off command
   * - ``make picture-routed``
     - the picture of the routed design with its macros, cells, supply
       straps, pins and keep-out in ``runs/``

Each step keeps its database and starts again only when the content of its
inputs changes. The settings of the steps from the clock tree on are in
``flow/route.mk``. On 8 threads the whole flow from synthesis to GDS takes
about four minutes, and the steps from the clock tree on about two.

Clock tree
----------

``core_clk`` enters at the middle of the south edge and reaches 5,277
flops, 54 clock gates and the write clocks ``clk0`` of the eight macros.
4,477 of the flops lie behind a gate. ``afe_clk`` enters at the west edge
and reaches the 273 flops of the AFE side, 224 of them behind its 16
gates. The tree builder gets the registers alone, with these settings:

.. list-table::
   :header-rows: 1

   * - Setting
     - Value
     - Why
   * - Cells
     - ``clkbuf_4``, ``clkbuf_8``, ``clkbuf_16`` (root)
     - the platform's clock-tree list
   * - Skew bound
     - 0.3 ns
     - without a bound the builder spends skew on timing, and port
       registers must stay within 0.5 ns of the mean arrival. A bound of
       0.15 ns made the tree deeper (*Skew bound*, below)
   * - Slew at register pins
     - 0.25 ns at ``ss_100C_1v60``
     - keeps the clock-pin slew at the typical corner under 150 ps
   * - Distance between cells
     - the builder's own
     - a limit of 800 um kept the root buffer 350 um away from the clock
       pin and added 0.1 ns to every path (run C0 against C1)
   * - Trees balanced against each other
     - no
     - the two clocks are asynchronous, and balancing delayed ``afe_clk``
       by 1.7 ns

Before the tree is built, ``flow/cts.tcl`` takes each macro's read clock
``clk1`` off the clock net. The builder would otherwise put it on a macro
branch of its own and clock it early. The write clock ``clk0`` stays on the
tree.

Insertion delay
~~~~~~~~~~~~~~~

The registers of ``core_clk`` see their clock about 3.6 ns after the pin at
``ss_100C_1v60``, close to a third of the period. The figures in this part
are the layout tool's, on the final database with the kit's maximum
extraction rules at the slow corner and the minimum rules at the fast one,
read back as SPEF, with the 5% derates. They give the late arrival at the
registers' clock pins.

.. list-table:: Insertion delay of ``core_clk`` at the registers (ns)
   :header-rows: 1

   * - Run
     - ``ss_100C_1v60``, mean
     - ``ss_100C_1v60``, latest
     - ``ff_n40C_1v95``, mean
     - ``ff_n40C_1v95``, latest
   * - R6
     - 3.66
     - 3.77
     - 1.35
     - 1.40
   * - C1
     - 3.56
     - 3.67
     - 1.31
     - 1.37

The delay is set by the number of cells between the pin and the
registers, not by the wires. In run R6 every register of ``core_clk`` sits
9 to 12 cells below the pin, and 4,652 of them sit 11 cells below it. A
cell costs 0.21 to 0.44 ns at the slow corner and 0.08 to 0.17 ns at the
fast one, whatever its load, since ``clkbuf_16`` alone takes about 0.16 ns
at ``ss_100C_1v60``. The builder splits the clock in twos near the root,
and its levels 2 to 5 stand within 40 um of each other at the middle of
the die. They only double the fanout, at about 0.22 ns each.

The branch of ``u_tone_pipeline.u_pipe_gate`` sets the delay of the whole
tree. This gate clocks the 1,525 stage registers of the tone pipeline,
which spread over 1,933 um of the die, so its own subtree needs five
cells below the gate. It is one of the two branches that carry no
buffer of fanout one, and every other branch is padded by one to five
such buffers to arrive with it. The other is
``u_slope_estimator.g_gate[0]``, whose 147 registers spread over
1,533 um.

.. list-table:: Branch of the pipeline gate, run R6 (arrival at each output, ns)
   :header-rows: 1

   * - Cell
     - Type
     - Fanout
     - Wire (um)
     - ``ss_100C_1v60``
     - ``ff_n40C_1v95``
   * - ``core_clk`` pin to the root
     - port
     - 1
     - 348
     - 0.173
     - 0.070
   * - ``clkbuf_0_core_clk``
     - ``clkbuf_16``
     - 2
     - 796
     - 0.585
     - 0.221
   * - ``clkbuf_1_0_0_core_clk``
     - ``clkbuf_16``
     - 2
     - 15
     - 0.887
     - 0.331
   * - ``clkbuf_2_0_0_core_clk``
     - ``clkbuf_8``
     - 2
     - 18
     - 1.118
     - 0.417
   * - ``clkbuf_3_1__f_core_clk``
     - ``clkbuf_16``
     - 2
     - 12
     - 1.340
     - 0.500
   * - ``clkbuf_leaf_0_core_clk``
     - ``clkbuf_16``
     - 2
     - 17
     - 1.554
     - 0.581
   * - ``u_pipe_gate.u_cell``
     - ``sdlclkp_4``
     - 1
     - 4
     - 1.869
     - 0.675
   * - four levels below the gate
     - ``clkbuf_16``
     - 2 to 14
     - 292 to 520
     - 3.293
     - 1.214
   * - leaf
     - ``clkbuf_8``
     - 10
     - 140
     - 3.680
     - 1.354

The clock gates add one cell to the path of their registers, 0.31 to
0.40 ns at the slow corner (0.36 ns on average) and 0.12 ns at the fast
one. Their clock pins see the clock at 1.56 to 3.12 ns at the slow corner,
5 to 10 cells below the pin. The read clocks ``clk1`` hang 15 or 16 cells
below the pin, 0.60 to 0.78 ns after their capture flops at the slow
corner, and no register waits on them. ``afe_clk`` reaches its registers
after 2.67 ns at the slow corner and 0.97 ns at the fast one in run R6,
because the AFE FIFO was placed about 1,700 um from the west pin and the
clock crosses that distance through three ``clkbuf_16``.

Trials
~~~~~~

Runs T0 to T11 built the tree alone on the placement of run R6, with the
flow's repair after it, and were timed on estimated wires. Runs K1 and K2
replaced the builder's tree by one of the flow's own and were timed before
repair.

.. list-table:: Tree trials on the placement of run R6 (``core_clk`` registers)
   :header-rows: 1

   * - Run
     - Change from the settings of run R6
     - ``ss_100C_1v60``, mean / latest (ns)
     - ``ff_n40C_1v95``, mean (ns)
     - Cells below the pin
     - Hold buffers after the tree
   * - T0
     - none
     - 3.81 / 3.87
     - 1.42
     - 9 to 12
     - 108
   * - T1
     - ``clkbuf_16`` alone
     - 4.03 / 4.13
     - 1.52
     - 10 to 12
     - 43
   * - T2
     - leaves of up to 30 registers
     - 3.89 / 3.96
     - 1.45
     - 9 to 12
     - 98
   * - T3
     - copies of the clock gates allowed (92 were made)
     - 4.05 / 4.12
     - 1.50
     - 10 to 14
     - 210
   * - T4
     - leaves aimed at a slew of 0.2 ns
     - 4.12 / 4.18
     - 1.53
     - 10 to 14
     - 186
   * - T5
     - no derates while the tree is built
     - 4.02 / 4.11
     - 1.49
     - 11 to 14
     - 123
   * - T6
     - no distance limit (1,200, 1,500, 2,000 and 3,000 um give the same
       tree)
     - 3.66 / 3.73
     - 1.36
     - 9 to 12
     - 84
   * - T7
     - distance 1,500 um, no ``clkbuf_4``
     - 4.72 / 4.77
     - 1.75
     - 11 to 14
     - 113
   * - T8
     - distance 1,500 um, leaves of up to 20 registers within 100 um
     - 4.22 / 4.29
     - 1.55
     - 11 to 14
     - 174
   * - T9
     - no distance limit, leaves aimed at 200 ps
     - 4.55 / 4.59
     - 1.69
     - 10 to 13
     - 177
   * - T10
     - no distance limit, leaves aimed at 109 ps
     - 4.37 / 4.46
     - 1.61
     - 12 to 15
     - 296
   * - T11
     - no distance limit, leaves of up to 40 registers within 150 um
     - 4.24 / 4.31
     - 1.57
     - 11 to 15
     - 144
   * - K1
     - own tree, clusters of 16 registers joined by sixes level by level,
       each gate's subtree joining where its depth matches, root at the pin
     - 3.50 / 3.94
     - 1.30
     - 8
     - not repaired
   * - K2
     - the builder's tree below its sixth level, and above it a trunk that
       hangs each branch as near the root as its own depth allows, padded
       to the latest
     - 4.05 / 4.17
     - 1.47
     - 8 to 10
     - not repaired

Every setting of the builder but the distance limit made the tree deeper
or slower. K1 cut the depth to 8 cells, but to do so each of its
cells drove 400 to 1,800 um of wire at 0.4 to 0.7 ns, and its registers
spread over 1.05 ns, which padding would have had to bring up to the
latest. K2 shows the same from the other side. The root had to drive the
early branches itself and slowed from 0.53 to 0.93 ns, and each pad on a
shared net slowed its neighbours. With the kit's clock buffers, whose
intrinsic delay is half of each stage at the slow corner, a tree with fewer
and heavier stages came out no faster than the builder's.

Root at the pin
~~~~~~~~~~~~~~~

The change kept from the trials is that of run T6. With the limit of
800 um the builder placed its root buffer 348 um above the clock pin, so
the port's driver charged that wire and the root's input saw the edge
0.17 ns after the pin. Without the limit the root stands 63 um from the pin
and the rest of the tree keeps its shape, with the same 671 buffers and 9
to 12 cells below the pin. The root's input now sees the edge 0.08 ns after
the pin, and the pipeline gate's clock pin 1.45 ns after it in place of
1.56 ns. Run C0 is run R6 rebuilt on four threads, which gave the same
final DEF, and run C1 is the same flow without the limit.

.. list-table:: Runs C0 and C1
   :header-rows: 1

   * - Figure
     - C0 (as R6)
     - C1
   * - ``core_clk`` insertion, ``ss_100C_1v60``, mean / latest
     - 3.66 / 3.77 ns
     - 3.56 / 3.67 ns
   * - ``core_clk`` insertion, ``ff_n40C_1v95``, mean / latest
     - 1.35 / 1.40 ns
     - 1.31 / 1.37 ns
   * - Skew of ``core_clk`` by the builder's estimate
     - 161 ps
     - 107 ps
   * - Hold buffers, after the tree and on the global routes
     - 108 and 320
     - 84 and 335
   * - Worst setup slack after the tree and on the global routes (flow
       estimate)
     - +0.334 and +0.950 ns
     - +0.138 and +0.789 ns
   * - Hold that a ``core_clk`` input needs at the pin, ``ff_n40C_1v95``
     - 1.07 ns
     - 1.01 ns
   * - Capture clock check with wires, worst, slow / fast
     - -0.602 / -0.216 ns
     - -0.650 / -0.232 ns
   * - Sign-off's ``core_clk`` arrival, ``ss_100C_1v60`` / ``tt_025C_1v80``
       / ``ff_n40C_1v95``
     - 3.57 / 1.99 / 1.34 ns (W3)
     - 3.45 / 1.92 / 1.29 ns
   * - Sign-off's clock skew, clock-pin slew at typical, port registers
       from the mean arrival
     - 273 ps, 113 ps, 68 ps (W3)
     - 203 ps, 109 ps, 69 ps
   * - Sign-off's setup slack at ``ss_100C_1v60``, hold slack at
       ``ff_n40C_1v95``
     - +0.805, +0.104 ns (W3)
     - +0.868, +0.102 ns
   * - RC correlation, worst and median difference
     - 0.475, 0.089 ns (W3)
     - 0.454, 0.085 ns

The hold at the pin is that of the input with the least margin
(``fft_tone_data``) with an input delay of 0 ns from the clock at the pin,
the 50 ps of hold uncertainty and the derates. On run C1 sign-off ran its
slack, clocks and electrical checks, which passed, and the RC correlation
and stage margin checks passed on that extraction. DRC, LVS, antennas,
power, static drop and the scan shift and four-state simulations were not
run on C1.

Skew bound
~~~~~~~~~~

The tree builder keeps about 0.3 ns of its skew bound back for what
legalization, repair and routing may add. With the new RC table of layout
R8, whose clock wires carry the resistance that the extraction uses, the
builder found no room under a bound of 0.15 ns and deepened the tree to 12
to 15 cells below the pin to balance it. Sign-off then read the registers'
mean arrival at 4.12 ns at ``ss_100C_1v60``, later than in R6. With a bound
of 0.3 ns the builder keeps 8 to 11 cells (layout R9). The port registers
stay 66 ps from the mean arrival, well inside sign-off's 0.5 ns.

.. list-table:: Skew bound, layouts R8 and R9 (sign-off figures)
   :header-rows: 1

   * - Figure
     - R8, 0.15 ns (run W4)
     - R9, 0.3 ns
   * - Cells below the pin, builder's estimated latency
     - 12 to 15, 3.93 to 4.06 ns
     - 8 to 11, 3.06 to 3.20 ns
   * - ``core_clk`` mean arrival, ``ss_100C_1v60`` / ``tt_025C_1v80`` /
       ``ff_n40C_1v95``
     - 4.12 / 2.28 / 1.52 ns
     - 3.20 / 1.78 / 1.19 ns
   * - Clock skew, clock-pin slew at typical, port registers from the mean
     - 155 ps, 108 ps, 80 ps
     - 251 ps, 106 ps, 66 ps
   * - Setup slack at ``ss_100C_1v60``, hold slack at ``ff_n40C_1v95``
     - +0.330, +0.096 ns
     - +0.267, +0.098 ns

With the six-tap netlist of release 1.1 the same bound gave deeper trees:
10 to 12 cells on layout R11 and 8 to 10 on R13, the layout of release
1.1, whose registers see the clock at 3.50 ns at ``ss_100C_1v60``, with
396 ps of skew and the port registers 204 ps from the mean. On R15, the
layout of release 1.2, they see it at 3.74 ns, with 249 ps of skew and
the port registers 133 ps from the mean. On R11 the builder
reported its bound used up and named about 0.37 ns as a bound with room.
A bound of 0.4 ns on the same placement (trial R12) made the tree deeper,
10 to 13 cells with an estimated latency of 3.80 to 4.03 ns, so the bound
stays at 0.3 ns (run record *Release 1.1 layouts*).

Macro read clocks
~~~~~~~~~~~~~~~~~

The SRAMs put their read data out after the falling edge, and it ends
shortly after the next rising edge of ``clk1``. The capture flops in the
wrappers (``read_data`` of ``sram_512x32`` and ``sram_1024x8``) take it at
that rising edge, so each of them must be clocked no later than its macro's
``clk1``, with on-chip variation, at the slow and at the fast corner.

The capture flops must also sit next to the macro's read pins, with
nothing else on the path. Global placement pulls them toward the logic
that reads them, up to 1.2 mm away in run R5, so
``flow/capture_flops.tcl`` moves each one, after global placement and
before repair, to just outside the macro edge opposite its ``dout1`` pin.
In run R6 all 208 lie within 14 um of their macro.

``flow/clock_macros.tcl`` then hangs each ``clk1`` below the branch of its
latest capture flop, through five ``clkbuf_16`` spread evenly from the
branch's driver to the pin. The derates take 10% of the latency that
``clk1`` shares with the flops, and the chain must outlast that at both
corners. It delays ``clk1`` by 0.6 to 0.8 ns at the slow corner, which the
read path affords, since it has about 5 ns of wire budget after the
falling edge. An earlier chain of ``clkbuf_4`` placed beside the pin left a
long stub on the branch and slowed 40 clock pins past 150 ps at the typical
corner (run R1), and a chain of three stages left only 26 ps at the fast
corner (run R5).

``flow/capture_clock.tcl`` checks the result. For each macro it reports the
latest late clock arrival at its capture flops minus the earliest early
arrival at ``clk1``, at ``ss_100C_1v60`` and ``ff_n40C_1v95`` in sessions of
their own, with 5% derates and no credit for the shared part of the tree.
It fails when any difference is positive. Make runs it after the tree, on
estimated wires, and on the final database with the kit's maximum and
minimum extraction rules. ``make capture-fault`` puts every ``clk1`` on the
clock port's net and shows that the check then fails, by up to 1.6 ns.

Note that the layout tool's timer sees no wires from an extraction until
it is written and read back as SPEF. Without that step the arrivals on the
final database come out 1.0 to 1.3 ns early at the slow corner and the
margins smaller. Run R6 gave -0.421 and -0.163 ns so, against -0.602 and
-0.216 ns with the wires. The table gives the check with the extraction
read back.

.. list-table:: Capture clock check on the final database with extracted wires, run C1
   :header-rows: 1

   * - Corner
     - Capture flops, latest (ns)
     - ``clk1``, earliest (ns)
     - Worst difference (ns)
   * - ``ss_100C_1v60``
     - 3.46 to 3.57
     - 4.18 to 4.34
     - -0.650
   * - ``ff_n40C_1v95``
     - 1.29 to 1.33
     - 1.55 to 1.62
     - -0.232

Shallower tree and macro clock gates
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 1.4 aims at a mean ``core_clk`` arrival at the registers of at most
2.8 ns at ``ss_100C_1v60`` (3.65 ns on layout R17, run W17), at a clock tree
power of at most 7.5 mW (8.915 mW) and at a workload power of at most
92 mW (107.79 mW), with no setup or hold margin given away. This part is
the plan. The trials and the chosen layout follow under *Trials of
release 1.4*.

The tree of R17 is that of R16, whose tree was built on release 1.2's
netlist. The figures below are the flow's own, on R17's final database with
placement estimates at ``ss_100C_1v60`` (mean 3.72 ns against sign-off's
3.65 ns). Every register sits 9 to 11 cells below the pin, and 112 of the
670 buffers drive a single cell.

.. list-table:: Levels of R17's tree, ``ss_100C_1v60`` (arrival at each output)
   :header-rows: 1

   * - Level
     - Cells
     - Arrival (ns)
     - Cause
   * - 1, root
     - one ``clkbuf_16`` 218 um above the pin
     - 0.68
     - the port's driver and the wire to the root
   * - 2
     - two ``clkbuf_16`` at the die's centre (1,160, 1,044 um)
     - 1.05
     - the root drives 1,250 um of wire to the centre of the gates
   * - 3 and 4
     - binary splits, all within 40 um of level 2
     - 1.29, 1.55
     - the builder joins far cells in twos near the root, so that paths
       share more of the tree
   * - 5 and 6
     - distribution to the regions, and the pipeline gate
     - 1.80 to 2.46
     - the gates stand near the centre, pulled there by registers all over
       the die
   * - below the pipeline gate
     - four ``clkbuf_16`` levels
     - 2.15 at the gate's output, 3.72 at the registers
     - 1,525 registers over 1,083 by 846 um
   * - other branches
     - one to three buffers of fanout 1
     - 3.68 to 3.77 at the registers
     - padding to arrive with the pipeline gate's registers
   * - ``clk1``
     - five ``clkbuf_16`` below the capture flops' leaf
     - 4.89
     - the chain that delays the read clock behind the capture flops

The pipeline gate's branch sets the tree. Its own subtree takes 1.57 ns,
and every other branch is padded to its 3.7 ns. The gates of the slope
estimator and its CORDIC (60 to 143 registers each, spread over 755 to
1,126 um) need three levels below their gates for the same reason.

New structure
^^^^^^^^^^^^^

Every clock gate whose registers span more than 500 um, or number more
than 250, is copied once for each group of its registers, found by k-means
on their places after placement. Every gate, copy or not, is then placed at
the centre of its own registers, and the builder starts each subtree there.
A copy keeps the gate's enable and test enable nets, so each register keeps
its enable function, and the equivalence check takes gates as enables. No
RTL change is needed. ``flow/clock_gates.tcl`` does this before the tree is
built.

The budget below is the aim at ``ss_100C_1v60``, from the pin to a register
behind a gate, on the flow's estimate.

.. list-table:: Arrival budget, ``ss_100C_1v60``
   :header-rows: 1

   * - Level
     - Budget (ns)
     - Arrival (ns)
   * - pin to the root's output, root at the pin
     - 0.50
     - 0.50
   * - root to the centre
     - 0.55
     - 1.05
   * - two distribution levels to the regions
     - 0.80
     - 1.85
   * - clock gate near its registers
     - 0.35
     - 2.20
   * - one level below the gate and the leaf
     - 0.60
     - 2.80
   * - macro ``clk0``, behind its port gate
     - gate and wire
     - about 2.5 to 2.8
   * - macro ``clk1``, behind its port gate and five buffers
     - 1.3 after its capture flops
     - about 4.1

Registers behind no gate get the same budget, with the gate's place taken
by a buffer or padding.

Ideas weighed
^^^^^^^^^^^^^

.. list-table::
   :header-rows: 1

   * - Idea
     - Taken
     - Why
   * - Split wide gates by region
     - yes, in layout
     - the pipeline gate sets the whole tree. The copies are made after
       placement, where the regions are known, so no RTL change is needed
   * - Gates at their registers' centre
     - yes
     - a gate's subtree then starts among its registers, and the tree
       above reaches it with the rest of the region
   * - A structured top of the block's own (H-tree or spine to regional
       taps, the builder below)
     - no
     - runs K1 and K2 showed that heavier and longer stages of the kit's
       clock buffers come out no faster than the builder's, and with
       ``-clk_nets`` the builder no longer balances gated branches
       against the rest
   * - Leaf size and slew
     - no change
     - leaves are bound by the slew at the register pins, and sign-off
       allows 150 ps at the typical corner, which R17 uses up to 112 ps.
       Larger leaves would pass that limit
   * - Register grouping in placement
     - no
     - fences move cells up to 135 um on sky130 and cost setup margin, and
       the gates' copies reach the same end without moving a register
   * - Gate each macro port's clock with its own select
     - yes, in RTL
     - the SRAM Liberty charges the same clock energy on every edge of
       ``clk0`` and ``clk1`` whatever ``csb``, and a tone cycle selects at
       most five of the sixteen ports
   * - Gate the flops that stand behind no gate
     - no
     - see *Registers behind no gate*

Macro port clock gates
^^^^^^^^^^^^^^^^^^^^^^

Each SRAM wrapper holds two ``clock_gate`` cells (``sdlclkp``, scan
capable). ``u_write_gate`` passes ``clk`` to ``clk0`` in the cycles whose
write is selected, and ``u_read_gate`` passes it to ``clk1`` in the cycles
whose read is selected. Each enable is the negated ``csb`` of its port, so
the gate opens exactly when the macro would act on the edge.

The write gate is a sink of the tree like any other gate, and it drives the
macro's ``clk0`` alone. Its enable has the same path as ``csb0``, which the
gate's latch checks against the gate's own clock pin. The read gate takes
the place of ``clk1`` in the flow: ``flow/cts.tcl`` takes its clock input
off the net, and ``flow/clock_macros.tcl`` hangs it below the branch of
the latest capture flop, beside the branch's driver, with the chain of
five ``clkbuf_16`` from the gate to the pin. The chain is then quiet in
every cycle without a read. The gate adds about 0.3 ns to ``clk1`` at the
slow corner, which the capture check welcomes, since the capture flops must
be clocked no later than ``clk1``. The read data still has about 4.7 ns of
the cycle after the falling edge.

In shift mode ``scan_en`` opens both gates, so the macros see the free
clock with both ports deselected by ``scan_mode``, as in release 1.3. In
capture mode the ports stay deselected and the gates stay closed.

The saving is the SRAM model's. The kit's Liberty charges the clock pins'
energy on every edge whatever the select, and the macro's own circuit may
already gate its internal clock when deselected, so the silicon saving can
be smaller.

Registers behind no gate
^^^^^^^^^^^^^^^^^^^^^^^^

806 registers of ``core_clk`` stand behind no gate on R17. The largest
groups are the 208 read-data capture flops of the macros, the loop filter
(103), the NCO (91), the status unit (81), the output link (63), the slope
estimator's control (89 with the reciprocal) and the resampler and tone
pipeline control (84). The plan left them free, since a gate adds a cell to
their clock path. The trials below measured what they take. The loop
filter's and the status unit's held registers load about twice in a
symbol, and R19 gates them. The capture flops were gated in a trial, which
cost more in arrival than it saved in power, and the rest were not tried.
R19 has 629 registers behind no gate.

Trials of release 1.4
~~~~~~~~~~~~~~~~~~~~~

Each trial built the tree and the global route of one placement in a layout
variant of its own (``make clock-trial TRIAL=NAME TRIAL_SETTINGS=...``) and
was read with ``make``'s tree report at both stages. Arrivals and cells
are those of the ``core_clk`` registers at ``ss_100C_1v60`` on the flow's
estimate after the tree, the hold buffers and slacks those after the global
route. The tree power is the clock cells' at the typical corner, with each
gate at its workload duty from run W17's activity and each macro port gate
at its port's select duty there. Gates that R17 lacks get the clock's
activity, so that estimate is high for V10 to V12. V0 to V9 share one
placement of the netlist with the macro port gates, and V10 to V12 one of
the netlist that also gates the loop filter and the status unit.

.. list-table:: Tree trials of release 1.4
   :header-rows: 1

   * - Trial
     - Change
     - Mean / latest (ns)
     - Cells below the pin
     - Clock buffers
     - Hold buffers
     - Tree power (mW)
     - Setup / hold at global route (ns)
   * - V0
     - the stock tree on the netlist with the macro port gates
     - 3.96 / 4.03
     - 11 to 14
     - 825
     - 663
     - 8.64
     - +0.569 / +0.112
   * - V1
     - gates copied by region (over 500 um or 250 registers) and placed
       at their registers' centre
     - 3.24 / 3.33
     - 7 to 9
     - 613
     - 167
     - 8.38
     - +0.366 / +0.079
   * - V2
     - as V1, copies of at most 100 registers
     - 3.54 / 3.61
     - 9 to 12
     - 824
     - 295
     - 8.71
     - +0.663 / +0.110
   * - V3
     - as V1, copies of at most 60 registers within 300 um
     - 3.78 / 3.89
     - 7 to 9
     - 687
     - 252
     - 8.28
     - +0.933 / +0.089
   * - V4
     - copies of at most 24 registers within 100 um, driving their
       registers as leaves of the tree
     - 3.00 / 3.17
     - 6 to 9
     - 383
     - 138
     - 8.71
     - +0.431 / +0.100
   * - V5
     - as V4, groups cut in strips of equal count
     - 3.23 / 3.34
     - 7 to 11
     - 425
     - 340
     - 9.35
     - +0.258 / +0.104
   * - V6
     - as V5, at most 16 registers within 80 um
     - 4.02 / 4.13
     - 7 to 10
     - 340
     - 358
     - 9.79
     - +0.332 / +0.109
   * - V7
     - as V4, leaves only where a copy is that small
     - 3.38 / 3.53
     - 7 to 10
     - 539
     - 224
     - 9.07
     - +0.626 / +0.097
   * - V8
     - as V1, then one stage taken out of every branch (the buffer below
       each gate, the highest pad of the free branches)
     - 3.61 / 4.01
     - 7 to 10
     - 573
     - 804
     - 8.67
     - +0.254 / +0.097
   * - V9
     - as V1, repair keeping 0.6 ns of setup in hand
     - 3.24 / 3.33
     - 7 to 9
     - 613
     - 166
     - 8.38
     - +1.367 / +0.081
   * - V10 (R18)
     - as V9, with the loop filter and the status unit gated
     - 3.32 / 3.40
     - 7 to 9
     - 664
     - 227
     - 8.49
     - +0.714 / +0.097
   * - V11
     - as V10, the root moved to the pin after the tree
     - 3.25 / 3.33
     - 7 to 9
     - 664
     - 226
     - 8.50
     - +1.372 / +0.094
   * - V12
     - as V10, with the read-data capture flops behind gates
     - 3.80 / 3.87 (final database)
     - 8 to 11
     - 572
     - 217
     - not estimated
     - +1.251 / +0.100
   * - V13
     - as V10, every signal pin fixed where release 1.3 had it
     - 3.63 / 3.70
     - 8 to 10
     - 608
     - 440
     - 8.27
     - +1.139 / +0.100
   * - V14
     - as V13, the tree evened out after it (``repair_clock_tree
       -max_skew 0.25``)
     - 3.63 / 3.70
     - 8 to 10
     - 608
     - 440
     - 8.27
     - +1.139 / +0.100
   * - V15, V16
     - as V13, a skew bound of 0.25 ns; no skew on purpose
     - 3.63 / 3.70
     - 8 to 10
     - 608
     - 440
     - 8.27
     - +1.139 / +0.100
   * - V17 (R19)
     - as V13, a buffer ahead of every leaf more than 0.22 ns early
     - 3.63 / 3.70
     - 8 to 10
     - 611
     - 436
     - 8.29
     - +0.835 / +0.102

Layout R19, the layout of release 1.4, is trial V17. The copies by region
(V1) are the change that counts. They took the tree
from 11 to 14 cells below the pin to 7 to 9, and its mean arrival from
3.96 to 3.24 ns. On V0 the pipeline gate's 1,525 registers again needed
four levels below the gate, and on V1 its seven copies need two or three.
Smaller copies (V2, V3) gave the top of the tree more sinks, which the
builder joined in twos with padding, so the tree came out deeper. Gates as
leaves (V4) cut the cells below the pin to 6 to 9 and the mean to 3.00 ns,
but a copy of k-means can hold 36 registers and drive them with up to
0.71 ns of slew at the slow corner, far over the 0.25 ns aim, and bounded
groups (V5 to V7) cost the arrival back. Taking a stage out of every branch
after the tree (V8) left branches of very different load, which repair
buffered again.

The copies cost setup margin that the plan didn't foresee. A path between
registers of two copies of one gate shares the tree only above the copies,
and sign-off read +0.416 ns on V1's layout with repair keeping 0.1 ns in
hand (run Y1: the launch clock 3.35 ns, the capture clock 3.02 ns, the
common part 0.49 ns). Repair now keeps 0.6 ns in hand (V9). The logic's
power rose from 10.90 mW on run Y1 to 11.35 mW on run Y2, whose netlist
also gates the loop filter and the status unit.

The registers of the loop filter and the status unit (D3 in the
design review) load about twice in a symbol. On run Y1 they took 0.99 mW,
0.30 mW of it in their leaves of the tree, so they are gated from V10 on,
which gave a tree of 7.97 mW in run Y2. The builder had placed the root
169 um above the pin on that netlist, and V11 moved it to the pin after
the tree. The mean arrival fell by 0.05 ns, but the root's two branches
changed unequally, and sign-off read the registers' arrivals spread over
0.309 ns at the slow corner (run Y4), past the 0.30 ns that the release
allows. V11 is not kept. The capture flops were gated too in V12, each with a gate enabled
in the cycle after a read and the read gate hung beside it. That took the
tree to 7.73 mW (run Y3), but the capture gates stand at the macros, at the
die's edges, and their branches set the tree's depth, with 3.71 ns of mean
arrival at sign-off. V12 is not kept.

Layout R18, trial V10, passed the whole sign-off (run W18), but its pin
placer had put 135 of the 160 signal pins elsewhere than release 1.3,
because the pins follow the placement of each new netlist. The flow now
creates every signal pin with R17's shape and fixes it before placement
(``flow/pin_positions.txt``), and the floorplan check holds every layout
to it. On the placement that followed (V13) the builder's top wanders: the
branch to the resampler's sixth stage gate runs from the centre 750 um east
and back before it reaches the gate, and the registers saw the clock at
3.55 ns at sign-off, their arrivals spread over 0.342 ns (run Y5). Evening
out the tree (V14) undid its own round, since the spread grew to 0.353 ns,
and a tighter skew bound or no skew on purpose (V15, V16) gave the same
tree, because the builder holds the bound's reserve for routing. The
spread came from three leaves about 0.3 ns ahead of the rest, which drive
the NCO's phase registers and the capture flops of three SRAMs. A
``clkbuf_4`` ahead of each leaf that is more than 0.22 ns early (V17,
``flow/clock_trim.tcl``) took the spread to 0.285 ns (run Y6). The same
netlist and settings thus gave a mean arrival of 3.25 ns with one
placement and 3.56 ns with the other, and the builder's tree, not the
gates, makes that difference.

.. list-table:: Sign-off runs on trial layouts (``signoff run --only``)
   :header-rows: 1

   * - Run
     - Layout
     - ``core_clk`` arrival, ss (ns)
     - Skew (ns)
     - Clock tree power (mW)
     - Workload power (mW)
     - Setup / hold (ns)
   * - W17
     - R17
     - 3.653
     - 0.237
     - 8.915
     - 107.79
     - +0.629 / +0.115
   * - Y1
     - V1
     - 3.178
     - 0.231
     - 8.180
     - 78.16
     - +0.416 / +0.069
   * - Y2
     - V10
     - 3.253
     - 0.276
     - 7.969
     - 77.72
     - +0.781 / +0.085
   * - Y3
     - V12
     - 3.713
     - 0.289
     - 7.729
     - 78.16
     - +1.251 / +0.088
   * - Y4
     - V11
     - 3.207
     - 0.309
     - 7.967
     - 78.24
     - +1.402 / +0.094
   * - Y5
     - V13
     - 3.549
     - 0.342
     - 7.775
     - 77.95
     - +1.195 / +0.102
   * - Y6
     - V17 (R19)
     - 3.563
     - 0.285
     - 7.783
     - 77.94
     - +0.883 / +0.099

Speed grade
-----------

Release 1.5 adds a 90 MHz speed grade, ``tavira_tr_90``, beside the 80 MHz
grade, ``tavira_tr``: the same function, ports, outline, macros and pins,
with ``core_clk`` at 11.111 ns and the core port budgets at the same shares
of the period (*Tavira-TR specification*, section Speed grades). One
layout, R20, is to serve both, so it is built at 11.111 ns and judged at
both periods. This part is the plan. The trials and the chosen layout
follow under *Trials of release 1.5*.

Constraints
~~~~~~~~~~~

``constraints/func.sdc`` and ``constraints/shift.sdc`` take the core period
from ``CORE_PERIOD`` and stop with an error where it is not set. Every core
budget is a share of it: 40% on the FFT link and the core scan ports, 50%
on the demapper link, and the whole period on the reset and crossing
bounds. Chain 0's scan ports count from ``afe_clk``, and take 40% of its
period. Each sign-off configuration gives the period as a variable of each
mode, and the build gives 11.111 ns (``CORE_PERIOD`` in the ``Makefile``).
The constraints hold no multicycle path, so no exception counts in cycles;
the bounds on the crossings shrink with the period, as the specification's
"one core period" asks.

Starting point
~~~~~~~~~~~~~~

Layout R19 (release 1.4) has +0.883 ns of setup at 12.5 ns (run W19). The
same database with W19's extraction, timed at 11.111 ns
(``tests/worst_paths.tcl`` on the slow corner), misses by 0.506 ns. Its ten
worst paths end in the tone pipeline's derotation and equalizer products
(``u_derotate.product_im_re``, ``u_equalize.product_re_re``; -0.506 to
-0.186 ns), the estimator's solve product (``u_slope_estimator.product``;
-0.283 to -0.179 ns) and the enable of a coefficient macro's read gate
(-0.196 ns). Their capture clock arrives 0.31 to 0.42 ns before their
launch clock, of which the derates on the clock paths apart take 0.11 to
0.30 ns; the rest is the tree's own skew. The library setup time of the
scan flops at the slow corner is 0.44 to 0.48 ns.

Trial T0 is the current RTL and flow with ``CORE_PERIOD`` at 11.111 ns,
from synthesis through the tree to the global route: synthesis builds for
11.111 ns, and repair keeps 0.6 ns of setup in hand at that period. Its
twenty worst paths at global route (``make trial-paths TRIAL=base``):

.. list-table:: Classes of the worst setup paths of trial T0 at global route (slow corner, 11.111 ns)
   :header-rows: 1

   * - Class
     - Paths in the worst 20
     - Slack (ns)
     - Cells / logic cells
     - Wire (ns)
     - Launch / capture clock (ns)
     - Common point
     - Derate apart (ns)
   * - Derotation products (``u_tone_pipeline.u_derotate.product_*``)
     - 2
     - +1.091, +1.309
     - 28 to 31 / 20 to 24
     - 0.02
     - 3.70 to 3.74 / 3.35
     - ``clkbuf_0_core_clk``, the root (0.52 ns)
     - 0.30
   * - LMS update products (``u_tone_pipeline.u_update.product_*``, ``square_*``)
     - 8
     - +1.168 to +1.313
     - 25 to 33 / 17 to 22
     - 0.01 to 0.04
     - 3.69 / 3.35
     - ``clkbuf_2_3_0_core_clk`` (1.30 ns)
     - 0.19 to 0.23
   * - Estimator solve product (``u_slope_estimator.product``)
     - 6
     - +1.225 to +1.300
     - 44 / 31
     - 0.04
     - 3.74 / 3.41
     - ``clkbuf_4_0_0_core_clk`` (1.99 ns)
     - 0.17
   * - Estimator accumulation and CORDIC (``product_rr``, ``u_cordic``)
     - 3
     - +1.304
     - 33 / 27 to 29
     - 0.02
     - 3.59 to 3.71 / 3.34 to 3.36
     - ``clkbuf_4_8_0_core_clk``, ``clkbuf_6_23__f_core_clk``
     - 0.12 to 0.18
   * - Resampler tap products (``u_resampler.u_branch_*.g_tap[*].product``)
     - 2
     - +1.258, +1.299
     - 31 to 35 / 25 to 31
     - 0.01
     - 3.70 / 3.37
     - ``clkbuf_leaf_0_core_clk``, one leaf (2.58 ns)
     - 0.11

The data paths are chains of full adders and their carry logic, with
0.01 to 0.05 ns of wire in each: logic depth, not distance, sets them. Where
launch and capture share only the root, as on the derotation products whose
two ends hang below different regional copies of the pipeline gate, the
derates take 0.30 ns; below one leaf they take 0.11 ns. T0 has 41,140 cells
after synthesis (R19: 38,708), 46.4% utilization at global route, 285 hold
buffers and a tree 9 to 12 cells deep with a mean arrival of 3.69 ns at
the slow corner. ``signoff run --only slack,clocks,sdc`` on T0 routed read
+1.086 ns of setup and +0.089 ns of hold at 11.111 ns, 0.248 ns of skew,
and ``--only power`` 80.12 mW at 90 MHz: the current RTL closes the grade
without a change of architecture.

Budgets
~~~~~~~

At 11.111 ns a register-to-register path has 11.111 ns less 0.4 ns of
uncertainty, less the capture flop's setup time (0.45 ns at the slow
corner), less what the capture clock comes early (0.1 to 0.4 ns), so 9.9 to
10.2 ns from the launch clock pin to the data pin, clock-to-output
included. Each class is to keep at least 0.3 ns at global route, and at
least 0.2 ns after extraction, where sign-off and the global route agreed
within 5 ps on T0 and within 50 ps on R19:

.. list-table:: Budget of each class at 11.111 ns (slow corner)
   :header-rows: 1

   * - Class
     - Data path allowed (ns)
     - Data path on T0 (ns)
     - Needs
   * - Derotation and equalizer products
     - 9.9 (the clock apart below the root)
     - 8.9
     - nothing; a path under one regional copy would have 0.2 ns more
   * - LMS update products
     - 10.0
     - 8.9
     - nothing
   * - Estimator solve product
     - 10.0
     - 8.9
     - nothing
   * - Resampler taps and Horner stage
     - 10.2 (one leaf)
     - 8.9
     - nothing
   * - Demapper and FFT link ports
     - 50% or 60% of the period, from the registers' mean arrival
     - within 0.7 ns of the limit on netlists built for 12.5 ns
     - the input's logic to the link's registers kept short

Ideas weighed
~~~~~~~~~~~~~

* **Synthesis target and mapping.** Synthesis takes the period from the
  constraints and trades the time it has to spare for area, so the same RTL
  gives more cells at 11.111 ns than at 12.5 ns (41,140 against 38,708).
  A netlist built for 12.5 ns and repaired in the layout at 11.111 ns
  (trial T3) may close with fewer cells, less power and a shallower tree;
  a higher synthesis effort (T2) may give the same period in less area.
* **Gate sizing and repair margins.** Repair keeps 0.6 ns in hand because
  paths between copies of one gate share less of the tree (release 1.4).
  With T0's paths at +1.09 ns, a margin of 0.3 ns (T1) shows how much of
  the slack comes from repair and how much from synthesis.
* **Where the registers stand.** The tone pipeline's products and the
  resampler's taps have 0.01 to 0.05 ns of wire. Moving their registers
  toward their macros or each other gains nothing that the paths show, so
  no placement change is tried.
* **Regional copies of the clock gates.** A path whose ends hang below two
  copies of one gate loses up to 0.30 ns to the derates. Larger groups
  (T4: copies over 800 um or 400 registers) leave more paths under one
  copy, at the cost of a deeper subtree below each copy.
* **Deliberate skew.** Sign-off allows the port registers 0.3 ns from the
  mean arrival (T0: 0.104 ns). The worst paths have over 1 ns to spare,
  and delaying a capture clock costs hold on the paths that leave it, so no
  skew is set on purpose.
* **RTL changes.** No path report calls for one: every class has 0.9 ns or
  more in hand on T0. The RTL stays that of release 1.4, so the function,
  the bench, the vectors and the proofs stay as they are.

Trials T1 to T3 ran while this plan was written; no layout was signed off
at 11.111 ns before it was committed but T0's sign-off timing and power
above, which ran with ``signoff run --only``.

Trials of release 1.5
~~~~~~~~~~~~~~~~~~~~~

Each trial was built at 11.111 ns to the global route and read there, with
the flow's estimate of the global routes at the slow corner. Trials of the
synthesis settings ran the whole flow in a copy of the working tree
(``SYNTH_PERIOD``, ``SYNTH_EFFORT``), and trials of the tree and of repair
built the tree and the global route of T0's placement in a layout variant
(``make clock-trial``). WNS and TNS are the flow's after repair on the
global routes, the worst unit is that of the worst endpoint
(``make trial-paths``), and the tree figures come from the tree report at
global route. The tree power is the clock cells' at the typical corner,
with each gate at its workload duty at 90 MHz from run Z1's activity.

.. list-table:: Trials of release 1.5 at 11.111 ns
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
     - Tree power (mW)
   * - T0
     - release 1.4's RTL and flow, synthesis and layout at 11.111 ns
     - +1.091 / 0
     - tone pipeline, derotation product
     - 41,140
     - 46.4%
     - 285
     - 9 to 12
     - 3.69
     - 8.87
   * - T1
     - as T0, repair keeping 0.3 ns of setup in hand
     - +1.014 / 0
     - tone pipeline, LMS update product
     - 41,140
     - 46.3%
     - 295
     - 9 to 12
     - 3.71
     - 8.87
   * - T2
     - as T0, synthesis at high effort
     - +1.002 / 0
     - tone pipeline, LMS update product
     - 39,729
     - 46.3%
     - 279
     - 7 to 9
     - 3.33
     - 8.11
   * - T3
     - as T0, synthesis for 12.5 ns
     - +0.689 / 0
     - demapper link, from ``dm_ready``
     - 38,716
     - 46.5%
     - 208
     - 8 to 11
     - 3.47
     - 8.09
   * - T4
     - as T0, gates copied over 800 um or 400 registers (was 500 um or 250)
     - +1.039 / 0
     - tone pipeline, derotation product
     - 41,140
     - 46.3%
     - 122
     - 8 to 9
     - 3.56
     - 8.28
   * - T5
     - synthesis for 12.5 ns at high effort
     - +1.050 / 0
     - tone pipeline, derotation product
     - 36,684
     - 46.8%
     - 418
     - 8 to 11
     - 3.43
     - 8.47
   * - T6 (R20)
     - synthesis for 12.5 ns, gates copied as in T4
     - +0.835 / 0
     - slope estimator, ``sum_kk``
     - 38,716
     - 46.6%
     - 215
     - 8 to 10
     - 3.16
     - 7.89
   * - T7
     - as T5, gates copied as in T4
     - +0.965 / 0
     - tone pipeline, derotation product
     - 36,684
     - 46.7%
     - 648
     - 8 to 12
     - 3.57
     - 9.31
   * - T8
     - as T2, gates copied as in T4
     - +0.889 / 0
     - tone pipeline, LMS update product
     - 39,729
     - 46.3%
     - 347
     - 8 to 10
     - 3.99
     - 8.49

.. list-table:: Sign-off runs on trial layouts (``signoff run --only``)
   :header-rows: 1

   * - Run
     - Layout, grade
     - Setup / hold (ns)
     - Skew, ss (ns)
     - Mean arrival, ss (ns)
     - Workload power (mW)
   * - Z1
     - T0 routed, 90 MHz
     - +1.086 / +0.089
     - 0.248
     - 3.593
     - 80.12
   * - Z2
     - T0 routed, 80 MHz
     - +2.096 / +0.089
     - not run
     - not run
     - 78.84
   * - Z3
     - T3 routed, 90 MHz
     - +0.669 / +0.101
     - 0.314
     - 3.395
     - 79.43
   * - Z4
     - T6 routed, 90 MHz
     - +0.921 / +0.096
     - 0.245
     - 3.065
     - 79.36

Every trial met 11.111 ns at the global route with at least 0.69 ns in
hand, and no trial left a negative endpoint, so no RTL change and no
deliberate skew was needed. The settings move the result less than the
tree builder does: the same tree settings on three netlists of the one RTL
gave trees of 8 to 12 cells below the pin and 3.16 to 3.99 ns of mean
arrival (T6 to T8), and the hold buffers followed the tree (122 to 648 over
all trials).

Synthesis for 11.111 ns (T0) spends its spare time on area, 6% more cells
than for 12.5 ns (T3), and bought 0.4 ns of slack that sign-off did not
need; the extra cells cost 0.7 mW at 90 MHz (Z1 against Z3). High effort
(T2, T5) took 3.5% and 5% of the cells away, but its netlists gave deeper
or wider trees once the copies changed (T7, T8). A repair margin of
0.3 ns (T1) changed little, because the slack of T0 comes from synthesis,
so the 0.6 ns margin of release 1.4 stays. Larger groups of registers
below each copy of a gate (T4) gave the paths between copies more shared
tree: the derotation path's common point moved from the root (0.52 ns) to
1.83 ns, and the derates took 0.16 ns of it where they took 0.30 ns. The
tree was two cells shallower, with 122 hold buffers where T0 had 285.

Layout R20 is trial T6: synthesis for 12.5 ns, as release 1.4's netlist,
and the copies of T4. T3's netlist alone gave a tree whose registers saw
the clock over 0.314 ns at sign-off (Z3), past the 0.30 ns that the release
allows, while T6's tree gave 0.245 ns at the shallowest arrival of any
trial, 3.065 ns (Z4).

Repair after the tree
---------------------

The stock repair after the tree is off. ``flow/post_cts.tcl`` first hangs
the read clocks, then reads the functional constraints again with
``::clock_tree_built`` set, so that every port budget counts from the
registers' mean clock arrival of the built tree. It then repairs setup and
hold at both corners: ``ss_100C_1v60`` with the maximum RC of the
platform's table and ``ff_n40C_1v95`` with the minimum. Setup is repaired
first, with every cell of the don't-use list barred. The platform's
``hold_repair.tcl`` then frees the two delay cells of the hold-fix list,
``clkdlybuf4s50_1`` and ``dlygate4sd3_1``, bars every other buffer,
repairs hold with those two and ``buf_1`` alone, and restores both lists (*Tavira-TR platform set-up*, section Hold
cells). Repair keeps 0.6 ns of setup and 0.1 ns of hold slack in hand, and
a fifth of each slew and load limit.

The constraints hold ``scan_en`` and ``scan_mode`` by case analysis in
every mode. Repair then takes their nets as constant, without slew or wire
load, and leaves the trees that placement built, while sign-off still
limits their slew. ``flow/scan_enable_repair.tcl`` frees both ports for a
repair of their own, with a fanout bound of 50, and holds them low again.
It runs after the tree and again on the global routes. Without it, run R1
had 526 pins of the ``scan_en`` tree over the 0.5 ns slew limit at the slow
corner. In run R4 the tree has 701 nets and no net drives more than 37
pins. Up to layout R9 only ``scan_en`` was freed. Layout R10 then left a
branch of the ``scan_mode`` tree, an ``inv_6`` driving 1.4 mm of wire
(0.17 pF), at 0.595 ns on three pins at the slow corner.

The shift paths need no mode of their own in the flow. The hold checks from
``Q`` to the next flop's ``SCD`` are timed in the functional mode too, and
hold repair mends them there.

Routing
-------

Signals are routed on met1 to met4 and clocks on met3 and met4. met5
carries the supply alone. ``flow/global_route.tcl`` keeps back 40% of met1,
30% of met2 and 15% of met3 and met4 for pin access and vias. These are set
at global routing and not at the floorplan, because the placer reads them
too.

After the global route, ``flow/post_global_route.tcl`` repairs slew and
load, then setup and hold as after the tree, with the hold-fix list freed
for the hold repair alone. The stock step's own repair is skipped, because
it repairs hold with the whole don't-use list barred. The hook then buffers
the ``scan_en`` tree again and repairs antennas with a 30% margin below the
rule. The SRAM LEFs of the kit carry no antenna gate area, so the layout
reads run-time copies in ``build/platform/`` with 0.06 um2 on every input
pin, and nets into the macros are judged too. Detailed routing then cures
the last violations with jumpers and diodes. Tie cells keep a free site on
either side at every legalization, since some neighbours break the implant
rule npc.2 beside them.

.. list-table:: Routing, run R4
   :header-rows: 1

   * - Figure
     - Value
   * - Global route overflow
     - none, 14.9% of the adjusted tracks used, tightest cell at 95%
   * - Antenna repair on the global routes
     - 249 nets, 54 diodes and 42 repeaters
   * - Detailed route
     - no violation after 5 iterations, 371 jumpers and 53 diodes on 363
       nets at the end, no antenna violation left
   * - Utilization after routing
     - 47% (cells, taps and macros over the core)

Decap cells are placed before detailed routing, as *Decoupling capacitance*
describes, and fill cells take the free sites that remain after routing. No
metal fill is added.

Decoupling capacitance
----------------------

Decap cells are placed after global routing and before detailed routing, so
that the router sees them like any other cell. ``flow/decap.tcl`` runs as
the hook ``PRE_DETAIL_ROUTE_TCL`` on the global-routed database. It places
the cells, connects them with ``global_connect`` and checks the placement.
The fill step then takes the remaining free sites with fill cells, as
before.

Amount
~~~~~~

The decap is sized so that the charge which the block draws in one core
cycle, delivered by the decap alone, would move the local supply by no more
than 5% of VDD (90 mV). The charge per cycle is P / (VDD f), and the
capacitance needed is that charge over 90 mV. The power figures are those
of sign-off run W3 on layout R6, at ``tt_025C_1v80`` on the workload run.

.. list-table:: Decap needed for 90 mV, from run W3
   :header-rows: 1

   * - Load
     - Power (mW)
     - Charge per cycle (pC)
     - Capacitance (nF)
   * - Standard cells
     - 35.7
     - 248
     - 2.75
   * - Clock tree, part of the standard cells
     - 9.0
     - 62.5
     - 0.69
   * - SRAM macros
     - 74.7
     - 519
     - 5.76
   * - Block
     - 110.4
     - 767
     - 8.52

The flow's target, ``DECAP_TARGET_PF``, is the standard cells' 2.75 nF. The
macros draw their current through the supply rings at their edges, and
decap far from a ring does little for it, so the macros get a band of decap
beside their rings in place of a target. In trial run D1 these bands hold
2.76 nF, about half of the macros' 5.76 nF. Neither the capacitance inside
the macros between ``vccd1`` and ``vssd1``, which their abstract does not
give, nor that of the standard cells that do not switch in a cycle is
counted, so both figures are conservative. The free sites of the
global-routed database of run R6, less the sites kept free beside logic
cells, would hold 9.61 nF in 2.90 mm2. That is a little more than the whole
block's 8.52 nF, but it would leave few sites for the repairs after
routing.

Cells
~~~~~

Each decap cell holds one PMOS and one NMOS transistor, each with its gate
on one rail and its source, drain and body on the other, so that both
channels are inverted and their gate capacitance lies between the rails.
The gate length grows with the cell's width, so the widest cell gives the
most capacitance per area.

.. list-table:: Decap cells at ``tt``, 1.8 V
   :header-rows: 1

   * - Cell
     - Width (sites)
     - Area (um2)
     - Capacitance (fF)
     - fF per um2
     - Leakage (pW)
   * - ``sky130_fd_sc_hd__decap_3``
     - 3
     - 3.75
     - 6.8
     - 1.80
     - 3.24
   * - ``sky130_fd_sc_hd__decap_4``
     - 4
     - 5.00
     - 11.8
     - 2.35
     - 3.24
   * - ``sky130_fd_sc_hd__decap_6``
     - 6
     - 7.51
     - 21.7
     - 2.90
     - 3.24
   * - ``sky130_fd_sc_hd__decap_8``
     - 8
     - 10.01
     - 31.7
     - 3.17
     - 3.24
   * - ``sky130_fd_sc_hd__decap_12``
     - 12
     - 15.01
     - 51.7
     - 3.44
     - 3.24

``flow/decap_capacitance.py`` takes the transistors of each cell that the
platform lists as decap from the kit's SPICE netlist, and measures the
capacitance between the rails by an AC analysis in ngspice at 80 MHz, with
the kit's combined model library at ``tt`` and 25 C. Its result is
``DECAP_CELL_CAPACITANCE`` in ``flow/route.mk``. You can repeat it with::

    python3 flow/decap_capacitance.py --lef $FLOW_HOME/platforms/sky130hd/lef/sky130_fd_sc_hd_merged.lef

With ``--corner ss --supply 1.6`` the values come out 1.3 to 1.5% lower,
and with ``--corner ff --supply 1.95`` about 0.7% higher. The leakage is the Liberty's at
``tt_025C_1v80``, 3.24 pW for every size. The kit's transistor models carry
no gate tunnelling current, so the simulation gives no leakage to compare
with.

Placement
~~~~~~~~~

The script finds the macros, their supply pins, the clock buffers and the
free sites in the database, and takes the cells from the platform's
``DECAP_CELLS`` list.

1. Each free stretch of a row is tiled from its left end with the widest
   decap cell that fits. Two sites stay free next to every logic cell, so
   that the antenna repair after detailed routing can still put a diode
   beside any gate, and tie cells keep their spacing.
2. Every cell whose middle lies within one met4 strap pitch (54.4 um) of a
   macro's ``vccd1`` or ``vssd1`` pin shapes is placed. The rings run
   4.8 um inside the macro edge, so the band reaches about 50 um beyond it,
   across most of each 60 um gap and edge channel.
3. Every cell within 10 um of a large clock buffer is placed. The large
   buffers are those of the clock-tree list at least half as wide as the
   root buffer (``clkbuf_8`` and ``clkbuf_16``) that drive a clock net.
4. The other cells are ranked by the width of logic cells in their 50 um
   square, densest first, and placed until the cells beside the clock
   buffers and these together reach the target.

The cells are placed FIRM, so that the legalization after antenna repair
leaves them. The step fails when it places nothing, when the free sites
hold less than the target, or when a cell is left unconnected or overlaps
another. It prints the count, area and capacitance by cell and by region in
the detailed-routing log (``5_2_route.log``).

.. list-table:: Settings in ``flow/route.mk``
   :header-rows: 1

   * - Setting
     - Value
     - Use
   * - ``DECAP_TARGET_PF``
     - 2750
     - the standard cells' capacitance, beside the clock buffers and
       elsewhere
   * - ``DECAP_MACRO_BAND``
     - ``PDN_MET4_PITCH`` (54.4 um)
     - band beside the macros' supply pins
   * - ``DECAP_CLOCK_BAND``
     - 10 um
     - band around each large clock buffer
   * - ``DECAP_BIN_SIZE``
     - 50 um
     - square in which the logic is measured
   * - ``DECAP_CLEARANCE_SITES``
     - 2
     - free sites beside every logic cell
   * - ``DECAP_CELL_CAPACITANCE``
     - from ``flow/decap_capacitance.py``
     - capacitance of each cell in fF

Results
~~~~~~~

Trial run D1 built this flow to GDS on 4 threads, and sign-off ran its
routing, antenna, placement, grid, ir, lvs, drc and slack checks on the
result. The
global-routed database of run D1 is the same as that of run R6, so every
difference below comes from the decap.

.. list-table:: Decap by region, trial run D1
   :header-rows: 1

   * - Region
     - Cells
     - Area (um2)
     - Capacitance (nF)
   * - Beside the macros
     - 67,191
     - 829,554
     - 2.76
   * - Beside the 701 large clock buffers
     - 11,295
     - 124,786
     - 0.41
   * - Elsewhere
     - 61,766
     - 714,741
     - 2.34
   * - All
     - 140,252
     - 1,669,081
     - 5.51

Of the 140,252 cells, 86,587 are ``decap_12`` (4.48 nF), 22,141
``decap_8``, 5,493 ``decap_6``, 6,761 ``decap_4`` and 19,270 ``decap_3``.
The clock bands hold 0.41 nF of the clock tree's 0.69 nF, and the rest of
its share lies among the logic. The decap covers 1.67 mm2, three times the
area of the logic cells and 54% of the free row area, and leaks 0.45 uW.

.. list-table:: Without and with decap
   :header-rows: 1

   * - Figure
     - Run R6 (sign-off W3)
     - Trial run D1
   * - Fill cells
     - 404,049
     - 217,176
   * - Router violations
     - 0
     - 0
   * - Antenna repair in detailed routing
     - 337 jumpers, 73 diodes, 10 repeaters
     - 369 jumpers, 49 diodes, no repeater
   * - Diodes in the final layout
     - 66
     - 55
   * - Antenna violations, router and sign-off
     - 0, 0
     - 0, 0
   * - Wire length, vias
     - 2,531,167 um, 407,473
     - 2,531,156 um, 407,719
   * - Sign-off routing check
     - 0 violations, opens and shorts
     - 0 violations, opens and shorts
   * - Sign-off placement, ``placed_cells``
     - 59,295
     - 59,271
   * - ``cell_area_um2``, ``utilisation_pct``
     - 539,550, 46.44%
     - 539,410, 46.44%
   * - Sign-off grid check
     - pass
     - pass
   * - Static drop, ``VDD`` and ``VSS``
     - 0.88%, 0.98%
     - 0.88%, 0.98%
   * - LVS
     - clean, 512,664 instances compared
     - clean, 466,019 instances compared
   * - DRC markers
     - 0
     - 0
   * - Setup and hold slack
     - +0.805 ns, +0.104 ns
     - +0.805 ns, +0.104 ns
   * - Detailed routing time, 4 threads
     - 15 s
     - 21 s

Sign-off's ``placed_cells`` and ``cell_area_um2`` leave out decap, fill and
taps, and ``utilisation_pct`` counts cells, taps and macros, so the decap
does not show in them. They moved only by the 11 diodes and 13 buffers
that the antenna repair no longer added. The static drop is the same,
because decap draws no current but its leakage. The flow's own area report
after detailed routing counts decap as cells, 4,383,967 um2 and 75% in run
D1 against 2,715,026 um2 and 46% in run R6.

On layout R9, release 1.0, the step placed 140,352 decap cells in
1,669,760 um2, 5.51 nF in all, 2.76 nF of it beside the macros and 0.33 nF
beside the 585 large clock buffers (run record *Closure on the final
layout*). On layout R13, release 1.1, it placed 141,170 cells in
1,677,012 um2, 5.53 nF in all, 2.78 nF of it beside the macros and 0.36 nF
beside the 549 large clock buffers.

Power and the other timing checks were not run on run D1. Its logic is
that of run R6 but for those 24 cells, and its wires are nearly the same.
Sign-off analyses static drop only, so the decap's effect on the droop
within a cycle rests on the estimate above and was not measured. Density
rules are not run at block level, since no metal fill is added.

GDS
---

The GDS is streamed by KLayout from the flow's final DEF together with the
kit's cell and SRAM GDS. The stream carries pin shapes on datatype 16
alone, so ``flow/gds_pins.py`` copies them to the drawing datatype 20, or
the deck would see the wires stop short of the pins. The stream also writes
the DEF's placement blockages as marker shapes on layer 14/0 and a boundary
over the whole die on 235/4, both of which reach into the monitor's corner.
``flow/footprint.py`` deletes the markers and cuts the corner out of the
boundary, so that no shape of the GDS lies in the keep-out. The result is
``build/flow/tavira_tr.gds``, the file that sign-off reads and that is
handed off.

The flow's final step deletes the routing obstructions before it writes
``6_final.def`` for the stream. Sign-off, the floorplan check, the picture
and the hand-off read ``build/flow/tavira_tr.final.def`` instead, written
from the final database by ``flow/export.tcl``, which keeps the keep-out's
obstructions on li1 to met5.

Spare cells
-----------

The base layout carries a pool of spare cells in its base layers, so that a
later change of function can be made in metal alone. After the first global
placement ``flow/spares.tcl`` divides the core into bins of 200 um
(``SPARE_PITCH``) and puts one cluster at the centre of the logic of every
bin that holds 100 logic cells or more (``SPARE_MIN_CELLS``). The clusters
therefore follow the units where the placer put them, the AFE side's
included. Layout R16 has 46 clusters of 15 cells, 690 cells in all, which
is 1.8% of the 38,410 logic cells.

.. list-table:: Cluster
   :header-rows: 1

   * - Cells
     - Count
     - Use
   * - ``inv_2``
     - 2
     - inversion, and the OR of two terms with a NAND
   * - ``nand2_2``, ``nor2_2``
     - 2 each
     - AND and OR terms
   * - ``a21oi_2``, ``o21ai_2``
     - 1 each
     - AND-OR and OR-AND terms in one stage
   * - ``xor2_2``, ``mux2_2``
     - 1 each
     - compare, parity and select, such as a register's hold
   * - ``buf_4``
     - 1
     - a load split or a long wire
   * - ``dlygate4sd3_1``
     - 1
     - hold repair of a new path
   * - ``sdfrtp_1``
     - 2
     - new state, scan flops with an asynchronous reset that fit either
       domain
   * - ``conb_1``
     - 1
     - tie cell of the cluster

The gates are the size-2 cells, which drive a few hundred microns of wire
at the slow corner without a buffer. The delay cell is the one that hold
repair uses, and it is on the don't-use list only to keep synthesis from
taking it for logic, so the pool takes it with that reason. No other spare
is on the list. The kit's ``macro_sparecell`` was not taken. Its gates are
wired to each other and to its tie cell on li1 inside the cell, and only the
tie output is a pin, so using any of its gates means cutting li1, which is a
base layer. It also holds no flop, mux or XOR.

Every input pin of a cluster, the flops' clock, reset, scan and data pins
among them, is tied low by the cluster's tie cell on the net
``spare_cNN_lo``. The outputs are left open. A flop with its clock tied
takes no clock power, and held in reset its output stays at 0. The cells
are named ``spare_cNN_<function>_<k>``. All but the flops are marked don't
touch, as is the tie net, so repair never resizes, buffers or removes them.
The flops go without the mark, because the tree builder stops on a flop
that carries it, and repair never reaches them anyway, since no timed path
starts or ends at them.
After detailed placement ``flow/post_detail_place.tcl`` locks every spare
cell where the legalizer put it, so no later step moves it. They are
created after scan stitching, so no chain holds them, and their clock pins
are on the tie net, so the clock tree never reaches them. The floorplan
check and the scan shift test leave a spare flop out of the chains only
while every pin but its output is on its tie net.

In R16 half of the logic cells lie within 85 um of a cluster's centre,
90% within 139 um and 99% within 181 um (Manhattan distance). The farthest
are the SRAM read-data capture flops and repair buffers beside the macros,
up to 880 um away. A cluster spans at most 44 um. A size-2 gate of the
pool rises through about 5.8 kohm at ``ss_100C_1v60`` (``nand2_2``, from
5 to 18 fF of load), so each 100 um of met2 (13.6 fF in the RC table) that
it drives costs about 0.08 ns. A spare at the 99th percentile's 181 um
therefore adds about 0.15 ns for each wire out to the logic and back, and
the ECO of R17, whose farthest register (``u_status_unit.out_data[8]``)
lies 126 um from its cluster, kept 0.90 ns of setup slack on its worst
path.

``scripts/spare_table.py`` writes the table of every spare instance with
its master, location and cluster from the final DEF, and marks the cells
that an ECO has used (run record *Spare cells*).

Metal-only ECO
--------------

Layout R17 adds the rate clipped flag to the routed base layout R16 in metal
alone. ``make eco`` runs it as a stage of its own, in the layout variant
``eco``, from R16's final database.

1. ``make eco-synth`` synthesizes the RTL as it stands with the synthesis
   script of the base, into ``build/eco/synth``. That netlist names the new
   register, and sign-off proves the ECO layout equal to it.
2. ``flow/eco_plan.py`` reads R16's routed netlist and DEF. It drives the
   rate, delta, gain, control and word registers with 16,384 random values,
   half of them near the rate's limits, evaluates the logic between them
   with the Liberty functions, and takes the nets whose values match each
   term that the new logic needs. Of several equal nets it takes the one
   driven nearest to the chosen cluster. It picks the cluster nearest to the
   registers that the change touches, the core_clk leaf, reset and scan
   enable nets of the core_clk flops nearest to the spare flop, and the
   chain link between two core_clk flops nearest to it. It writes the plan,
   ``build/eco/eco_plan.tcl``, and a record of it in JSON. The simulation
   only chooses nets; sign-off's own checks judge the result.
3. ``flow/eco.tcl`` renames the spare flop to the register of the new
   netlist, creates the new nets, starts incremental global routing, moves
   each pin of the plan from its tie or old net to its new net, destroys
   the wiring of every touched net, ends the incremental global route and
   runs detailed routing. It lists every instance's master, place,
   orientation and status before and after, and stops if they differ. Tap,
   fill and decap cells are left as they are.
4. The flow's final report and GDS stream run on the result, as for the
   base layout.

.. list-table:: Cells of the ECO, layout R17
   :header-rows: 1

   * - Cell
     - Connections
     - Function
   * - ``spare_c28_aoi21_0`` (``a21oi_2``)
     - A1 the load term (solve valid and correction applied), A2 the
       complement of load and not below the range, B1 load and above the
       range
     - the complement of ``clip``, a correction that saturates the rate
   * - ``spare_c28_nand2_0`` (``nand2_2``)
     - the complement of ``solve_valid``, the flag
     - hold term
   * - ``spare_c28_nand2_1`` (``nand2_2``)
     - the two terms above
     - the flag's next state, ``clip | (!solve_valid & flag)``
   * - ``u_loop_filter.rate_clipped$_DFFE_PP0P_``, was ``spare_c28_flop_0``
       (``sdfrtp_1``)
     - clock from the leaf ``clknet_leaf_125_core_clk``, the core reset
       tree, the scan enable tree, and scan input from
       ``u_status_unit.delta[4]``
     - the flag
   * - ``spare_c28_mux2_0`` (``mux2_2``)
     - the old data bit 8, the flag, and the decode of word 3
     - data bit 8 of the status word, into ``u_status_unit.out_data[8]``

The flag's next state needs no select, because ``clip`` holds
``solve_valid`` in it. The old data bit 8 is 0 whenever the word is 3, so
the select gives the same bit as an OR of the flag's term. A first version
took ``clip`` through an inverter and a mux selected by ``solve_valid``. Its
select loaded the flop output of ``solve_valid`` with 1.08 ns of slew at the
slow corner, and the flag's setup slack was 0.33 ns against 0.90 ns with the
two NANDs.

The new flop goes into core_clk chain 6 between ``u_status_unit.delta[4]``
and ``u_status_unit.delta[7]``, which takes that chain from 516 to 517
flops. ``make scan-shift-final`` writes the chain description of the judged
layout, every chain's flops in shift order, into
``build/eco/tavira_tr_chains.txt``, and the hand-off carries the same
description.

Release 1.3 built its base R16 from release 1.2's RTL, which the Makefile
wrote out of commit 19864b8. From release 1.4 on, the base layout (R19) is
built from the RTL as it stands, and ``make eco`` stays for the next
metal-only change of that base. ``make base-check`` compares the hash of the
base DEF with ``runs/base_layout.sha256``, so that an ECO never starts from
a base other than the recorded one.

``tests/eco_check.py`` compares R16 and R17 as the mask shop would see
them: every GDS layer below ``mcon`` must be identical and R17's DEF must
hold R16's components with the same masters, places and orientations. It
counts the nets whose wiring changed (run record *Release 1.3*).

Sign-off set-up
---------------

``signoff/tavira_tr.toml`` names the synthesized netlist, the final DEF and
the GDS in the folder that its variable ``layout`` gives. ``make signoff``
passes ``build/eco``, the ECO layout with the synthesis of the current RTL,
and ``make signoff LAYOUT=base`` passes ``build/flow``, the base layout with
the synthesis of release 1.2's RTL. Sign-off compares a layout with the RTL
of the checkout, so the base passes it only at a commit whose RTL is
release 1.2's, as in run W14. The block is one flat level, so sign-off's timing of that layout is
the block's flat timing, and no separate flat timing run is needed.

.. list-table:: Listed cases
   :header-rows: 1

   * - Entry
     - What it covers
   * - ``[[macro]]``
     - the two SRAMs, with the run-time LEFs that carry antenna gate areas
   * - ``[[timing.macro_pin]]``
     - ``addr0``, ``addr1`` and ``wmask0`` of every macro, held to the SDC's
       0.5 ns because the Liberty's 0.04 ns is met by no cell
   * - ``[[inserted]]``
     - scan, inserted in layout, with ``scan_en`` held low for the
       comparison with the synthesized netlist
   * - ``[[crossing]]``
     - see below
   * - ``[power]``
     - the bench's workload run, fed at the met5 straps' west and east ends

The crossings are listed by scheme. The reset entries hold in the
functional mode alone, and the test mode has an entry of its own, because
``scan_mode`` bypasses both reset synchronizers.

.. list-table:: Crossings
   :header-rows: 1

   * - Scheme
     - From
     - Into
   * - reset, ``func``
     - ``afe_rst_n``, ``core_rst_n``
     - the two-stage reset synchronizer of each domain
   * - other, ``shift``
     - ``afe_rst_n``, ``core_rst_n``
     - every register, with the synchronizers bypassed
   * - synchronizer, 3 stages
     - ``u_afe_fifo.write_gray``, ``lost_gray``
     - the core domain
   * - synchronizer
     - ``u_afe_fifo.read_gray``
     - the AFE domain
   * - synchronizer
     - ``u_afe_fifo.core_running``, ``write_ack``
     - the other domain
   * - qualified
     - the FIFO words
     - ``u_afe_fifo.rd_data``, behind the synchronized write pointer
   * - other
     - ``u_core_reset.stage_2``
     - the AFE side's handshake flops, which it clears at once

The chip feeds the block only at the ends of its met5 straps at the west
and east die edges, where the block pins are. The feed points are
therefore the middle of each of those pins, 34 for ``VDD`` and 33 for
``VSS``, and not the straps as a whole. ``flow/power_sources.py`` writes
the list from the floorplan DEF. The macros' own power comes from the
limits file.

``make signoff`` runs, in order, the capture clock check on the final
database, its fault case, the scan shift simulation through every chain,
the four-state reset check, and ``signoff run`` on the configuration. It
reports each step and fails if any of them fails.

Results
-------

The first whole sign-off (run W1, on run R4) passed every check. ``make
signoff`` from a clean checkout (run W2, on run R6) passed the project's
own checks and every check of the design, and failed only the comparison
with the recorded figures, which still held R4's cell area and wire length.
The record has since been renewed from R6. The figures below are
sign-off's, on its own extraction. Every timing figure through the SRAMs
rests on their typical-only Liberty, derated by 10%, and power and drop
rest on the macro powers of the limits, so these are estimates.

.. list-table:: Sign-off figures, runs R1, R4 and R6
   :header-rows: 1

   * - Figure
     - Run R1
     - Run R4 (W1)
     - Run R6 (W2)
   * - Setup slack at ``ss_100C_1v60``
     - +0.957 ns
     - +0.969 ns
     - +0.805 ns
   * - Hold slack at ``ff_n40C_1v95``
     - +0.093 ns
     - +0.095 ns
     - +0.104 ns
   * - Clock-pin slew at typical (limit 150 ps)
     - 303 ps, 40 pins over
     - 110 ps
     - 113 ps
   * - Port registers from the mean arrival (limit 500 ps)
     - 130 ps
     - 61 ps
     - 68 ps
   * - Pins over the 0.5 ns slew limit
     - 547, all on the ``scan_en`` tree
     - 0
     - 0
   * - Static drop (limit 3%)
     - not run
     - 0.88% ``VDD``, 0.99% ``VSS``
     - 0.88% ``VDD``, 0.98% ``VSS``
   * - Power on the workload run
     - not run
     - 111.6 mW
     - 110.4 mW
   * - Router violations, DRC markers, LVS
     - 0, not run, not run
     - 0, 0, clean
     - 0, 0, clean

Clock latency at the registers in run R6 is 3.57 ns at the slow corner,
1.99 ns at the typical one and 1.34 ns at the fast one. No density rules
are checked, since no metal fill is added.

Compact derivative
------------------

The compact derivative, ``tavira_tr_compact``, is the same netlist laid out
in the two-line chip's slot of at most 2,100 um on each side and signed off
at the 80 MHz grade (*Tavira-TR specification*, section Compact
derivative). Its function, ports, clocks, modes, constraints and eight
macros are those of release 1.5, and its limits are the 80 MHz grade's with
a die area of at most 4,410,000 um2. Layout R20 of release 1.5 stays as it
is and still rebuilds at its recorded hash. This part is the plan. It was
written before any trial was recorded, and where a trial changed it, it
names the trial. The trials follow under *Trials of the compact
derivative*.

``make VARIANT=compact`` runs the same scripts as the base layout with the
settings of ``flow/compact.mk``, which includes ``flow/config.mk`` and
replaces the outline, the macro rows, the pin file and the placement
density. Its databases are kept as the flow variant ``compact`` in
``build/flow/results/``, and its DEF, GDS and checks in ``build/compact/``.
Both layouts start from the one synthesized netlist, and the derivative's
layout folder holds a byte copy of it. The derivative is built at its own
grade's period of 12.5 ns.

Outline
~~~~~~~

.. list-table::
   :header-rows: 1

   * - Quantity
     - R20
     - Derivative
   * - Die (um)
     - 3,072.80 x 1,920.32
     - 2,099.90 x 2,099.84
   * - Die area (um2)
     - 5,900,759
     - 4,409,454
   * - Core, sites by rows
     - 6,656 x 702
     - 4,541 x 768
   * - Core outside the keep-out (mm2)
     - 5.819
     - 4.336
   * - Utilization at the floorplan
     - 44.4%
     - 58.9%
   * - Utilization after placement
     - 45.8%
     - 61% (trial C1)

Utilization is counted as the flow counts it, from the cells with scan
flops in, the taps and the macros over the core outside the keep-out.
Placement buffers add about 2 points, and the hold buffers and the tree
raise it further, so the routed derivative should come out near 62%, as
R20's rose from 45.8% after placement to 46.40% routed. The die is square
because the slot is, and each side is a whole number of sites or rows with
the margins of the base layout (5.52 um and 5.44 um).

Macro arrangement
~~~~~~~~~~~~~~~~~

The south and north rows of R20 hold four macros each, 2,505 um of macros
alone and 2,805 um with five 60 um gaps, which no longer fits. A row of 2,089 um of core takes two
512x32 macros and one 1024x8 macro with four gaps of 65 to 70 um, and the
north row loses the 170 um of the keep-out. Two 512x32 macros are left
over, and they stand in the middle of the core at its west and east ends.

.. list-table:: Macros of the derivative (lower-left corner)
   :header-rows: 1

   * - Place
     - Instance
     - Orientation
     - x, y (um)
     - Facing the logic
   * - South row
     - ``u_coef_sram_0``
     - R0
     - 70.84, 68.00
     - read port, top edge
   * - South row
     - ``u_coef_sram_1``
     - R0
     - 824.32, 68.00
     - read port, top edge
   * - South row
     - ``u_bits_sram_0``
     - R0
     - 1,572.74, 68.00
     - read port, top edge
   * - North row
     - ``u_coef_sram_2``
     - MX
     - 70.84, 1,615.68
     - read port, bottom edge
   * - North row
     - ``u_coef_sram_3``
     - MX
     - 824.32, 1,615.68
     - read port, bottom edge
   * - North row, below the keep-out
     - ``u_bits_sram_1``
     - MX
     - 1,572.74, 1,422.56
     - read port, bottom edge
   * - Middle, west end
     - ``u_err_sram_0``
     - R0
     - 65.78, 873.12
     - read port up, write port down
   * - Middle, east end
     - ``u_err_sram_1``
     - R0
     - 1,350.10, 761.60
     - read port up, write port down

Every macro stays in R0 or MX, so no pin changes side against R20 and
the pin access of the kit's views is the same. A macro of the north row
that would reach under the keep-out hangs from the keep-out's south edge
instead of the die's north channel (``flow/macros.tcl``), which puts
``u_bits_sram_1`` 193 um lower than the coefficient macros beside it.

The logic stands in three joined parts: a south band between the south row
and the middle macros (y 484 to 699 um in the east and to 810 um in the
west), a north band between the middle macros and the north row (y 1,290 to
1,616 um in the west, from 1,178 um in the east), and a column between the
two middle macros that joins them. The column is 601 um between the macros
(x 749 to 1,350 um) and 481 um between the soft blockages of their gaps. The units are meant to stand as follows:

* The input FIFO and the resampler in the west of the south band, beside
  the AFE pins and the FFT sample gap at the south-west corner.
* The tone pipeline in the column and the north band, between the read
  ports of ``u_coef_sram_2`` and ``u_coef_sram_3`` (facing down) and of the
  error-sum macros (facing up). The read data of ``u_coef_sram_0`` and
  ``u_coef_sram_1`` is captured in the south band beside their read pins
  and travels up the column.
* The slicer's bit-load reads and the slope estimator in the east, between
  ``u_bits_sram_0`` (read port up) and ``u_bits_sram_1`` (read port down),
  where ``u_err_sram_1`` also stands.
* Configuration at the foot of the column beside the FFT tone link, and the
  output link at its head below the demapper gap.

Channels
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Channel
     - Width (um)
     - What crosses it
   * - South and north edge channels
     - 62.6 and 62.2
     - the write buses, masks and outer read address bits of the row
       macros
   * - South row gaps, west to east
     - 65.3, 70.4, 65.3, 66.2
     - the FFT sample link (west gap), the FFT tone link with ``core_clk``
       and ``core_rst_n`` (second gap), and the side pins of the macros
       beside each gap
   * - North row gaps, west to east
     - 65.3, 70.4, 65.3, 66.2
     - the demapper link (second gap) and the side pins, with the gap
       beside ``u_bits_sram_1`` running down to its lower edge
   * - West of ``u_err_sram_0``, east of ``u_err_sram_1``
     - 60.3, 61.2
     - their write controls (left side) and read address (right side)
   * - Below each error-sum macro
     - 62.6
     - its write bus and mask
   * - Column between the error-sum macros
     - 481
     - all that joins the two bands: coefficient read data of the south
       row, the tone link into the tone pipeline, status and estimator
       traffic

Soft placement blockages cover every gap and channel, as in R20, so that
placement leaves them to the wires and repair may still put buffers there.

Pins
~~~~

The pins keep R20's edges and the order of the links along each edge, and
``flow/pins.tcl`` finds the stretches from the placed macros as it does
for R20. The south row and the north row are the macros on the south
channel and those hung from the north channel or the keep-out, so the
error-sum macros in the middle take no pins.

.. list-table::
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - ``afe_*`` (18)
     - west
     - 514.46 to 1,422.56
   * - ``fft_smp_*`` (18)
     - south
     - 5.52 to 70.84, the west gap
   * - ``fft_tone_*``, ``core_clk``, ``core_rst_n`` (49)
     - south
     - 753.94 to 824.32, the second gap
   * - ``dm_*`` (51)
     - north
     - 753.94 to 824.32, the second gap
   * - ``scan_*`` (24)
     - east
     - 514.46 to 1,422.56

The first placement puts the pins within these stretches. Their places are
then written to ``flow/compact_pins.txt`` by ``flow/pin_positions.py`` and
fixed from that file in every later layout, as R20's are.

Power grid
~~~~~~~~~~

The grid is R20's: met4 straps at a 54.4 um pitch, met5 straps at 108.8 um,
fed at the west and east ends of the met5 straps, whose last 10 um are the
supply pins. The feed points are written by ``flow/power_sources.py`` from
the derivative's floorplan DEF into
``signoff/tavira_tr_compact_layout.toml``. The straps are 2,100 um long
where R20's are 3,073 um, and they carry the same power over 0.74 times the
area. The drop along a strap fed at both ends grows with the power per unit
length and the square of the half length, so the met5 share of the drop should be about
0.63 times R20's. The drop in the met4 straps, rails and vias does not
shrink and grows with the power density, 1.34 times. R20's worst drop was
0.69% (run W22), so the derivative's should lie between 0.45% and 0.68%,
against this level's limit of 1.5%.

Link lengths
~~~~~~~~~~~~

``flow/link_lengths.tcl`` measures each port's link from the pin to the
farthest cell that ends it, through buffers. On R20 (run W22's layout) the
means are 1,813 um for the AFE samples, 1,746 um for the FFT samples,
937 um for the FFT tones, 646 um for the demapper link and 1,415 um for
scan. The derivative's die is 973 um narrower, so the AFE, FFT sample and
scan links should come out shorter. The tone and demapper links run up and
down the column, about as far from their edges as in R20.

Risks
~~~~~

* Channel congestion. Every crossing between the two bands goes through
  the column, and the 60 um gaps beside the middle macros carry their side
  pins. A gap of 60 um between two middle macros was planned first, and
  trial C0 showed why it can't carry the bands' traffic.
* Macro pin access. No macro is turned, but ``u_bits_sram_1`` hangs lower
  than its row, so its read port faces a strip of 243 um above
  ``u_err_sram_1``, and its read address on the right side faces the gap
  below the keep-out.
* Hold at the input ports. Shorter links leave less wire delay on the input
  paths, so the hold that the inputs need in the fast view (R20: 1.062 ns
  at ``fft_tone_config``) may rise.
* The tree over a denser core. The same 5,600 registers stand in 4.3 mm2
  instead of 5.8 mm2, so the trunks are shorter, but the leaves are
  denser and the copies of the clock gates, made per 800 um or 400
  registers, change.
* Decap. R20 placed 5,527 pF of decap, 2,750 pF of it beside the clock
  buffers and in the logic, the rest beside the macros. The derivative has
  1.69 mm2 of free rows against R20's 3.15 mm2, of which about 1.0 mm2
  lies in the logic. The target of 2,750 pF needs about 0.8 mm2 at the
  3.4 fF/um2 of ``decap_12`` (51.7 fF on 15.0 um2), so it is tight.

Trials of the compact derivative
--------------------------------

Each trial ran the derivative's flow from the floorplan through the tree,
repair and the global route at 12.5 ns, on 8 threads. Slack is the flow's
own after repair on the global routes, at ``ss_100C_1v60``. The tree
figures come from ``flow/clock_tree_report.tcl`` on the global-routed
database without workload activity, so the tree power is the clock cells'
at the typical corner with every gate enabled, and is comparable only
between rows of this table. The R20 row is the base layout's global route
of the same flow, timed at 12.5 ns.

.. list-table:: Trials at global route
   :header-rows: 1

   * - Trial
     - Change
     - WNS, TNS (ns)
     - Worst path's unit
     - Overflow, tightest area
     - Utilization
     - Hold buffers
     - Cells below the pin
     - Mean arrival (ns)
     - Tree power (mW)
   * - R20
     - base layout, built at 11.111 ns
     - +1.891, 0
     - ``u_dm_link``
     - 2, 102% in the logic
     - 46.6%
     - 215
     - 8 to 10
     - 3.161
     - 9.50
   * - C0
     - the plan's first arrangement: the error-sum macros side by side in
       the middle, 60 um apart
     - +0.312, 0
     - ``u_tone_pipeline``
     - 2,794, 134% in the gap between the error-sum macros
     - 61.3%
     - 519
     - 8 to 11
     - 3.841
     - 10.52
   * - C1
     - one error-sum macro at each end of the middle, the east one 50 um
       lower, so that a 481 um column joins the bands
     - +1.421, 0
     - ``u_slope_estimator``
     - 24, 107% at the north-west corner of ``u_err_sram_1``
     - 61.2%
     - 284
     - 9 to 11
     - 4.021
     - 10.15
   * - C2
     - ``u_err_sram_1`` 60 um lower again, for the strip below
       ``u_bits_sram_1``
     - +1.139, 0
     - ``u_tone_pipeline``
     - 14, 103% in the south band above ``u_bits_sram_0``
     - 61.3%
     - 235
     - 8 to 9
     - 3.868
     - 10.03
   * - C3
     - placement density 0.40 in place of 0.45
     - +1.353, 0
     - ``u_slope_estimator``
     - 9, 98% below ``u_bits_sram_1``
     - 61.4%
     - 238
     - 7 to 9
     - 3.387
     - 10.40
   * - C4
     - placement density 0.35
     - +0.678, 0
     - not read
     - 23, 97% in the column
     - 61.4%
     - not read
     - not read
     - not read
     - not read
   * - C5
     - C3 with 10 um of rows cut around every macro
     - +1.258, 0
     - not read
     - 63, 98% at the east edge of ``u_err_sram_0``
     - 61.5%
     - not read
     - not read
     - not read
     - not read

Trial C0 missed by 0.789 ns after placement on the tone port's path to
``u_tone_pipeline.tone_ready``. The flop stood at (960, 1,311) um, north
of ``u_err_sram_0``, because the tone pipeline was pulled toward the
output link at the north edge and the middle macros blocked the straight
way from the tone gap. The global route showed the same cause from the
other side: every wire between the two bands crossed through the 60 um gap
between the two error-sum macros, which reached 134% of what the router
can fill, with 2,794 tracks of overflow. C1 moved the two macros to the
ends of the middle, so that a column of logic joins the bands above the
tone and demapper gaps. The tone path then passed with +0.015 ns after
placement, and the overflow fell to 24 tracks.

The overflow of C1 lay at the corners of ``u_err_sram_1`` and in the strip
between it and ``u_bits_sram_1``. C2 lowered the macro to widen the
strip, which moved the overflow into the south band above
``u_bits_sram_0``. Its cells of one track each lay at the read-port edges
of the middle macros and in the column, where the logic is densest, so C3
spread the cells thinner (density 0.40). C4 went on to 0.35, which
lengthened the wires (demand up 6%) and raised the overflow to 23 tracks
with half the slack. C5 cut rows 10 um around every macro, which narrowed
the column beside ``u_err_sram_0`` and raised the overflow to 63 tracks.
Both were dropped.

C3 keeps 9 tracks of overflow on nine global routing cells, each over by
one track, with no area above 100% of what detailed routing can fill (R20
went to detailed routing with 2). Three attempts (C2, C4, C5) did not
clear them, and each moved the overflow rather than removing it, so the
derivative was routed from C3. Its pins were written to
``flow/compact_pins.txt`` from C3's placement, and the layout from C3 with
the pins fixed is C6, whose global route equals C3's.

Layout C6
~~~~~~~~~

The decap step of C6 first stopped at 2,396 pF of the 2,750 pF target
(design review row E12): with the macros on every side of the logic, the
bands of 54.4 um around the macros' supply pins took the rows that the
logic needed. The derivative counts 27.2 um around a macro's supply pins as
the macro's (``DECAP_MACRO_BAND``), and C6 placed 2,750 pF in the logic and
beside the clock buffers and 1,187 pF beside the macros, 3,937 pF in all
(R20: 5,527 pF). The detailed router left no violation and antenna repair
none.
