Tavira-TR floorplan
===================

Tavira-TR is one flat level. Its eight SRAM macros stand in two rows along
the south and north edges, with their read ports facing the logic between
the rows, and the keep-out for the chip's process and temperature monitor
takes the north-east corner. The outline is a rectangle of 1.6:1 sized for a
starting utilization of 45%. The scripts in ``flow/`` build this floorplan on
the stock layout flow, and ``tests/check_floorplan.py`` holds every placed
design to it.

The figures below come from placement run P3, on the RTL of commit fe586ec:
41,851 cells after synthesis (41,253 without buffers and ties), 5,681
flops and 70 clock gates. The routed runs from R1 on, with ``FARROW_TAPS``
of 4 and eleven chains, have 43,304 cells (42,533 without buffers and ties)
and 5,550 flops, and the same outline, macro places and pin stretches.
Release 1.0 has four taps, like every routed run up to R9. The RTL of
release 1.1 has six, with the s12.10 table (*Tavira-TR specification*,
section Farrow resampler), and layouts R10 to R13 were built from it. Its
synthesis gives 42,922 cells (42,201 without buffers and ties) and 5,654
flops, in the same outline, macro places and pin stretches. The steps
after placement are described in *Tavira-TR implementation*.

Running the flow
----------------

From the project's root, with ``PDK_ROOT`` and ``FLOW_HOME`` set:

.. list-table::
   :header-rows: 1

   * - Command
     - Result
   * - ``make synth``
     - netlist and cell counts in ``build/flow/synth/``
   * - ``make floorplan``
     - outline, keep-out, scan flops, macros, taps and power grid
   * - ``make place``
     - scan chains, pins, global and detailed placement
   * - ``make timing``
     - setup at ``ss_100C_1v60`` after placement, with the 40 worst paths
   * - ``make ci``
     - the sign-off checks of the design and bench, the flow with its
       checks, the equivalence proof and the early sign-off, as CI runs them
   * - ``make picture``
     - the layout picture in ``runs/``

Each layout step keeps its database in ``build/flow/results/``. A step is
run again only when the content of its own inputs or of an earlier step
changes, so a fresh checkout with the build cache redoes nothing. The tools
behind each step are listed in *Tools of the flow*.

Outline
-------

``flow/outline.py`` sizes the outline from the synthesized netlist, and it
does so on every run until RTL freeze. It counts what the flow counts after
the floorplan: the standard cells with every flop at the area of its scan
twin, the taps and the macros, over the core area outside the keep-out.

.. list-table:: Outline derivation, run P3
   :header-rows: 1

   * - Quantity
     - Value
   * - Standard cells, scan flops in
     - 0.429 mm2
   * - Macros, six 683.1 x 416.5 um and two 455.3 x 446.5 um
     - 2.114 mm2
   * - Taps, one 0.46 x 2.72 um cell per 28 um of free row
     - 0.061 mm2 (1.6% of the free rows)
   * - Core, 45% utilization plus the keep-out
     - 3,061.76 x 1,909.44 um
   * - Die, core plus 5.52 um and 5.44 um of margin
     - 3,072.80 x 1,920.32 um (1.600:1)
   * - Utilization of the floorplanned netlist
     - 45.0%

The height is rounded up to a pair of rows and the width then set to 1.6
times the die height. The outline can't be narrower than the north row
needs: four macros (2,504.6 um), five channels of 60 um and the 170 um
keep-out, or about 2,975 um of core. Below about 0.31 mm2 of cells the
width is held there and the utilization falls below 45%.

Macro rows
----------

The macros are found by the instance name of their wrapper
(``u_tone_pipeline.u_coef_sram_0.u_macro`` and so on) and placed on the site
grid. The south row is in R0, so that the read port at the macro's top edge
faces the logic. The north row is in MX, which turns the read port down
toward the logic. The write port faces a channel of at least 60 um along the
die edge in both rows.

Each row has five gaps of at least 60 um, one on either side of every
macro, because the write controls enter from the macro's left side and the
read address from its right side and outer edge. The spare width is shared
between the gaps, and the middle gap gets two shares: in the south row it
carries the FFT tone link, in the north row the demapper link. The west gap
of the south row carries the FFT sample link.

.. list-table:: Macros, run P3 (lower-left corner)
   :header-rows: 1

   * - Row
     - Instance
     - Orientation
     - x, y (um)
   * - South
     - ``u_coef_sram_0``
     - R0
     - 108.10, 68.00
   * - South
     - ``u_coef_sram_1``
     - R0
     - 893.78, 68.00
   * - South
     - ``u_err_sram_0``
     - R0
     - 1,721.78, 68.00
   * - South
     - ``u_bits_sram_0``
     - R0
     - 2,507.46, 68.00
   * - North
     - ``u_coef_sram_2``
     - MX
     - 80.96, 1,436.16
   * - North
     - ``u_coef_sram_3``
     - MX
     - 839.50, 1,436.16
   * - North
     - ``u_err_sram_1``
     - MX
     - 1,613.22, 1,436.16
   * - North
     - ``u_bits_sram_1``
     - MX
     - 2,371.76, 1,406.24

In run P3 the gaps of the south row are 102.6, 102.6, 144.9, 102.6 and
104.5 um from west to east, and those of the north row 75.4, 75.4, 90.6,
75.4 and 75.7 um, the last one ending at the keep-out. The macros stand
68.0 um from the south die edge and 67.6 um from the north one. The logic
band between the rows is 892 um high.

Soft placement blockages cover every gap and every edge channel, so that
global placement leaves them to the wires, while repair may still put
buffers there. Rows are cut 2 um around each macro. Because the channels are
wider than 14 um, every row piece beside a macro gets taps.

Pins
----

Ports are found by name pattern and constrained to a stretch of one edge.
The gaps are measured on the placed macros.

.. list-table:: Pins, run P3
   :header-rows: 1

   * - Ports
     - Edge
     - Stretch (um)
   * - ``afe_*`` (18, with ``afe_clk`` and ``afe_rst_n``)
     - west
     - 514.46 to 1,406.24, the logic band
   * - ``fft_smp_*`` (18)
     - south
     - 5.52 to 108.10, the west gap
   * - ``fft_tone_*``, ``core_clk``, ``core_rst_n`` (49)
     - south
     - 1,576.88 to 1,721.78, the middle gap
   * - ``dm_*`` (51)
     - north
     - 1,522.60 to 1,613.22, the middle gap
   * - ``scan_*`` (22)
     - east
     - 514.46 to 1,406.24, below the keep-out

Signal pins lie on met2 (north and south) and met3 (west and east). No pin
may lie on the 170 um of either edge beside the keep-out.

From release 1.4 on, every signal pin keeps the place and shape that it
has in layout R17 of release 1.3, so that the chip's routing to the block
holds from release to release. ``flow/pin_positions.txt`` lists them, as
written by ``flow/pin_positions.py`` from R17's DEF, and ``flow/pins.tcl``
creates each pin from it and fixes it before the pin placer runs, which
then places no pin. The stretches above still bound where a new pin could
go.

Keep-out
--------

The keep-out is the 160 x 160 um square at the north-east corner of the die
grown by its 10 um halo, so it covers the last 170 x 170 um of the die
(2,902.80 to 3,072.80 um in x and 1,750.32 to 1,920.32 um in y in run P3).
``flow/floorplan.tcl`` shortens the 61 rows that reach into it, puts a hard
placement blockage over it and a routing blockage on li1 and met1 to met5.
The power grid stops at these blockages, so no strap or rail enters it.

Power grid
----------

The supply nets are ``VDD`` and ``VSS``.

.. list-table::
   :header-rows: 1

   * - Layer
     - Shape
     - Width, pitch (um)
   * - met1
     - rails along the cell rows
     - 0.48, 2.72
   * - met4
     - vertical straps, one of each net per pitch
     - 1.6, 54.4
   * - met5
     - horizontal straps, one of each net per pitch, to the west and east
       die edges
     - 1.6, 108.8

The met5 pitch leaves room for the chip's routing over the block. On the
3.4 um met5 track grid a pitch of 108.8 um has 32 tracks, of which the two
straps block about four, so about 87% of met5 stays free. The met5 straps
cross every macro, at least three of each net per macro, and connect by
vias to the macros' met4 ``vccd1`` and ``vssd1`` straps.

The block's supply pins are the last 10 um of each met5 strap at the west
and east die edges (34 for ``VDD`` and 33 for ``VSS`` in run P3), so that
sign-off feeds the nets there. The whole static IR budget of 3% per rail
belongs to this level. Sign-off analyses the drop on the routed design at
the workload's power, fed at these pins.

Routing layers
--------------

Signals are routed on met1 to met4 (``MAX_ROUTING_LAYER`` is met4), and
met5 carries supply only. In run P3 a trial global route of the placed
design on met1 to met4 left no overflow after its first repair pass, with
12.7% of the tracks used and the tightest area, in the middle of the logic,
at 97% of capacity. The flow's own global route, with its layer
adjustments, is described in *Tavira-TR implementation*.

Scan
----

After the floorplan every flop is replaced by its scan twin, which keeps its
instance name and connections, with the scan enable on ``scan_en`` and the
scan input on the flop's own output until the chains are stitched. In run
P3 this took 5,681 flops, 4,579 of them ``sdfxtp_1``.

After the first global placement ``flow/scan_stitch.tcl`` stitches the
chains by location. Each flop's domain is found by tracing its clock pin
through buffers and clock gates to ``afe_clk`` or ``core_clk``. The stages
of a synchronizer (a flop that takes its data straight from the other
domain, or a reset synchronizer's flops, and the flops that follow them
straight) are kept together in their order. Chain 0 holds the ``afe_clk``
flops, and the ``core_clk`` flops are split into bands of equal count from
south to north. Each chain runs west along the lower half of its band and
back east along the upper half, so that both of its ends lie near the scan
ports on the east edge. No chain ends on a synchronizer stage. Each chain's
scan output takes its last flop's output in place of the tie cell.

.. list-table:: Chains, routed runs R1 to R4
   :header-rows: 1

   * - Chains
     - Domain
     - Flops each
   * - 0
     - ``afe_clk``
     - 273
   * - 1 to 10
     - ``core_clk``
     - 527 to 528

The number of chains is the RTL parameter ``SCAN_CHAINS``, which is 11. In
run P3, with ten chains and 5,408 ``core_clk`` flops, the nine core chains
held 601 flops each, under the planned 650 but with little room, so the
count was raised to eleven.

``scan_en`` reaches every scan flop through a tree of buffers and inverters
that placement repair builds (620 nets, no net with over 50 loads in run
P3). The flow buffers it again after the clock tree and on the global
routes, as *Tavira-TR implementation* describes.

Checks
------

The flow stops when a check fails:

* after global placement, ``flow/checks.tcl``: unconstrained endpoints,
  unclocked registers and loops (``check_setup``), a macro that is not
  locked, in R0 or MX, on the site grid, inside the core and clear of the
  keep-out and of the other macros, a supply pin without its net, and a
  supply grid that is not whole;
* after detailed placement, ``flow/grid_check.tcl``: both supply grids
  with every cell on its row;
* in ``make ci``, the layout logs of every step: any constraint that matches
  nothing.

These checks were seen to fail once on run P3's placement, rerun with a
deleted ``afe_clk``, a constraint on a port that does not exist, the macro
``u_bits_sram_1`` moved into the keep-out and one flop's supply pin
disconnected: the placement step stopped with all four faults named, and
the log check failed on the constraint.

``tests/check_floorplan.py`` then reads the floorplan and the placed design
as DEF with the flow's settings and checks the utilization (45% within 1.5
points), the aspect ratio, the macro rows, orientations, grid and gaps, the
keep-out, the pin edges and layers, every signal pin at its recorded place
and shape, the supply pins, every scan chain (at
most 700 flops, one domain, chain 0 on ``afe_clk``, no end on a synchronizer
stage, synchronizer stages consecutive, every flop in one chain) and the
``scan_en`` tree. ``tests/test_check_floorplan.py`` shows that it fails on
a macro in the keep-out, on a chain of over 700 flops, on a chain that ends
on a reset synchronizer stage, on a pin moved by 0.46 um and on a missing
input.

Timing after placement
----------------------

In run P3 setup at ``ss_100C_1v60`` after detailed placement, with
estimated wires, ideal clocks, 5% derates and 0.4 ns of uncertainty, has no
negative slack. The worst slack is 0.450 ns.

.. list-table:: Worst paths, run P3
   :header-rows: 1

   * - Slack (ns)
     - Cells
     - From
     - To
   * - 0.450
     - 21
     - ``u_resampler.p2[14]``
     - ``u_resampler.v1[15]``
   * - 0.461
     - 31
     - ``u_resampler.g_delay_pipe[6].delay_held[1]``
     - ``u_resampler.p1[31]``
   * - 0.483
     - 13
     - ``fft_tone_data[29]``
     - ``u_tone_pipeline.tone_ready``
   * - 0.490
     - 28
     - ``u_slope_estimator.u_cordic.out_tag[7]``
     - ``u_slope_estimator.sum_kp[43]``
   * - 0.535
     - 30
     - ``u_resampler.line[30]``
     - ``u_resampler.u_branch_0.g_tap[2].product[25]``

The resampler's Horner stages and its branch products lead, with the slope
estimator's accumulation behind them. Tone data from the port reaches the
ready flop of the tone link through 13 cells, and a register on that input
would take the path off the list at little cost.

Compact derivative
------------------

The compact derivative is built by the same scripts with
``flow/compact.mk`` (``make VARIANT=compact``), and *Tavira-TR
implementation*, section Compact derivative, gives its plan. Its rows are
given in ``MACRO_ROWS`` as orientation, edge, x limits, macros and wide
gap, the form that the base layout's two rows take too, and
``flow/macros.tcl`` hangs a north-row macro that would reach under the
keep-out from the keep-out's south edge. ``flow/pins.tcl`` takes the south
row as the macros on the south channel and the north row as those hung
from the north channel or the keep-out, so the middle macros take no pins.

``tests/check_floorplan.py --layout compact`` holds the derivative to its
own plan in place of the base layout's outline and rows:

.. list-table::
   :header-rows: 1

   * - Check
     - Compact derivative
   * - Outline
     - each die side at most 2,100.0 um
   * - Utilization after placement
     - 61% within 1.5 points
   * - Macros
     - the eight at their places in ``flow/compact_macros.txt`` (written
       by ``flow/macro_places.py`` from the floorplan DEF), in R0 or MX, on
       the site grid, inside the core, and at least 60 um from every macro
       that they face, from the die edges and from the keep-out
   * - Pins
     - the edges of the base layout, every pin at its place in
       ``flow/compact_pins.txt``
   * - Keep-out, chains, ``scan_en``
     - as for the base layout

``tests/test_check_floorplan.py`` shows that the check fails on a die side
of 2,101 um, a utilization over the band, a macro moved, off the grid,
flipped, too near an edge, another macro or the keep-out, outside the core,
renamed or added, a missing macro file, a pin moved by 0.46 um, and on the
base layout's bad cases.
