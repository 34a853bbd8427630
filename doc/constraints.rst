Tavira-TR constraints
=====================

Tavira-TR is timed in two modes, functional (``func``) and scan shift
(``shift``). Each mode has one SDC file, ``constraints/func.sdc`` and
``constraints/shift.sdc``, which synthesis, layout and sign-off all read
unchanged. The files use OpenROAD's SDC commands only and name ports and the
leaf pins of the flat netlist, never the pins of a module, because sign-off
reads the layout flat. Each file is laid out by clock and then by interface,
and every case analysis and exception has its reason in a comment right
above it.

Both speed grades read the same two files. The period of ``core_clk`` is
their one parameter, ``CORE_PERIOD`` in ns, which each file reads from the
environment: 12.5 for the 80 MHz grade and 11.111 for the 90 MHz grade. A
file stops with an error when it is not set. Each sign-off configuration
gives it as a variable of each mode, and the ``Makefile`` gives 11.111 to
synthesis, layout and the project's checks, because the one layout is
built at the faster grade. Every core budget below is a share of the period.

Modes and clocks
----------------

.. list-table::
   :header-rows: 1

   * - Mode
     - ``core_clk``
     - ``afe_clk``
     - Case analysis
   * - ``func``
     - 12.5 ns (80 MHz), 11.111 ns (90 MHz)
     - 56.612 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - 50 ns
     - 50 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

Setup uncertainty is 0.4 ns on ``core_clk`` in both modes, 1.7 ns on
``afe_clk`` in ``func`` and 0.4 ns on it in ``shift``. Hold uncertainty is
0.05 ns everywhere. Capture at speed is timed by ``func``.

In ``func`` the low ``scan_en`` makes every register take its functional
input, and the low ``scan_mode`` puts both reset synchronizers in the reset
path and lets the SRAM wrappers select their macros. In ``shift`` both are
high, so every register takes its chain, every clock gate is open, the reset
ports clear the registers directly and the macros stay deselected.

The two clocks are asynchronous, but the files declare no clock groups and
no false path between them. Every path between the clocks is bounded instead
(see `Exceptions`_), so that sign-off can hold each crossing to its limit.

Budget of a core cycle
~~~~~~~~~~~~~~~~~~~~~~

At ``ss_100C_1v60`` a register-to-register path in ``func`` keeps 11.5 ns
for clock-to-output, logic, wire and setup at 80 MHz, and 10.2 ns at
90 MHz. That is the period less 0.4 ns of uncertainty and about 0.6 or
0.5 ns of derate (5% of the path). The derates on the clock paths apart
take another 0.1 to 0.3 ns, and the scan flops' setup time is about
0.45 ns (*Tavira-TR implementation*, section Speed grade). A path from an
SRAM's read data starts at the falling edge, so it has about half of that.

Variation
---------

Every cell and net is derated by 5%, early and late (``set_timing_derate``).
The SRAM macros have a typical view only, so their cell delays are derated by
10% instead, and every figure that passes through a macro is an estimate.

Ports
-----

Every input is driven by ``sky130_fd_sc_hd__buf_4`` and every output carries
20 fF. Port delays count from the mean clock arrival at the block's registers
through ``at_mean_arrival``, which the sign-off helper provides. Before the
clock tree exists it gives the ideal clock edge, and once ``clock_tree_built``
is 1 it adds a reference pin at the register nearest the mean latency. The
flow therefore reads the SDC again after the clock tree, with
``::clock_tree_built`` set to 1, so that the budgets follow the tree.

.. list-table:: Port budgets in ``func``
   :header-rows: 1

   * - Interface
     - Ports
     - Clock
     - Input and output delay
     - Left inside the block
   * - AFE samples, west
     - ``afe_valid``, ``afe_data``, ``afe_ready``
     - ``afe_clk``
     - 26.0 ns
     - 28.9 ns
   * - FFT samples and tones, south
     - ``fft_*``
     - ``core_clk``
     - 40% of the period: 5.0 ns (4.444 ns)
     - 7.1 ns (6.267 ns)
   * - Demapper, north
     - ``dm_*``
     - ``core_clk``
     - 50% of the period: 6.25 ns (5.556 ns)
     - 5.85 ns (5.156 ns)
   * - Scan enable, test mode and chains 1 and up, east
     - ``scan_en``, ``scan_mode``, ``scan_in``, ``scan_out``
     - ``core_clk``
     - 40% of the period: 5.0 ns (4.444 ns)
     - 7.1 ns (6.267 ns)
   * - Scan, chain 0, east
     - ``scan_in[0]``, ``scan_out[0]``
     - ``afe_clk``
     - 40% of the period: 22.64 ns
     - 32.27 ns

Figures in parentheses are those of the 90 MHz grade. The time left inside
is the period less the port delay and the setup uncertainty, for example
12.5 - 5.0 - 0.4 = 7.1 ns on the FFT link at 80 MHz. Chain 0's budget is
more than the 5.0 ns that the 80 MHz grade asks of it, which only leaves the
block less time. Every
minimum delay is 0 ns. In ``shift`` every port has 10 ns in and out of the
50 ns period, which leaves 39.6 ns. Chain 0 holds the AFE-side registers, so
its two ports go with ``afe_clk``. The reset ports have no delay at all,
because they are asynchronous (see `Exceptions`_).

Slew limit
~~~~~~~~~~

The SRAM macros' Liberty limits the slew at their address and mask pins
(``addr0``, ``addr1``, ``wmask0``) to 0.04 ns, which no cell meets, so the
flow reads a run-time copy of the view without that limit
(*Tavira-TR platform set-up*, section *Run-time SRAM views*). Both SDC files
hold the whole design to 0.5 ns with ``set_max_transition``, which is the
macros' own library default for every pin that names no limit. In the flow
this design limit is the only one left on those pins, and sign-off holds them
to it when they are listed under ``[[timing.macro_pin]]`` with this reason:

.. code-block:: toml

   [[timing.macro_pin]]
   name = ["*u_macro/addr0", "*u_macro/addr1", "*u_macro/wmask0"]
   reason = "the SRAM Liberty limits address and mask slew to 0.04 ns, which no cell meets, and the SDC holds the design to 0.5 ns"

Each pattern stands for every bit of that bus on all eight macros, whose
instances are ``u_macro`` inside the SRAM wrappers.

Exceptions
----------

.. list-table::
   :header-rows: 1

   * - Exception
     - From
     - To
     - Modes
     - Reason
   * - Bound of one core period, no hold check
     - ``afe_rst_n``, ``core_rst_n``
     - anything
     - both
     - The resets are asserted at any time. In ``func`` they reach only the
       reset synchronizers, and in ``shift`` they clear every register
       directly while the chains are held still.
   * - Bound of one core period, no hold check
     - ``afe_clk``
     - first stage of the write-pointer, lost-count and acknowledgment
       synchronizers
     - both
     - Gray-coded pointer and count, and a single flag. The bound keeps
       the skew between pointer bits under a core cycle.
   * - Bound of one core period, no hold check
     - ``afe_clk``
     - FIFO output register
     - both
     - A word is read only behind the synchronized write pointer, when it
       has been still for two core cycles.
   * - Bound of one core period, no hold check
     - ``core_clk``
     - first stage of the read-pointer and running-flag synchronizers
     - both
     - Gray-coded pointer and a single flag.
   * - Bound of one core period, no hold check
     - ``core_clk``
     - clears of the AFE-side handshake flops
     - ``func``
     - The core reset clears them at once. Their inputs are already low
       when it is released, so the release can't upset them. In ``shift``
       the reset ports drive these clears, so the path does not exist.

A bound is ``set_max_delay $core_period -ignore_clock_latency``, which is
the specification's limit of one core period (12.5 ns or 11.111 ns), and the
hold check is removed with ``set_false_path -hold`` on the same points. In
``shift`` the bounds stay at the functional core period. None of the
exceptions counts in cycles, and no multicycle path is set, so each keeps
its meaning at either period. Case analysis is the only other exception, as
listed under `Modes and clocks`_.

The exceptions find their points in the netlist by these patterns, which
match the names that synthesis writes for the registers of ``afe_fifo``
(such as ``u_afe_fifo.u_write_sync.stage[0][3]$_DFF_PP0_``):

.. list-table::
   :header-rows: 1

   * - Points
     - Pins
   * - AFE to core synchronizers
     - ``u_afe_fifo.u_write_sync.stage[0]*/D``,
       ``u_afe_fifo.u_lost_sync.stage[0]*/D``,
       ``u_afe_fifo.u_ack_sync.stage[0]*/D``
   * - FIFO output register
     - ``u_afe_fifo.rd_data*/D``
   * - Core to AFE synchronizers
     - ``u_afe_fifo.u_read_sync.stage[0]*/D``,
       ``u_afe_fifo.u_running_sync.stage[0]*/D``
   * - AFE-side handshake clears
     - ``u_afe_fifo.u_running_sync.stage*/RESET_B``,
       ``u_afe_fifo.write_ack*/RESET_B``,
       ``u_afe_fifo.afe_ready*/RESET_B``

The start of each crossing is given as a clock, not as registers, because
synthesis may merge a source register with another one (the top bit of the
Gray read pointer is the top bit of the binary count). If ``afe_fifo`` or its
synchronizers are renamed, or the netlist keeps the hierarchy, these patterns
match nothing and the flow stops. Change them together with the RTL.

Checking the constraints
------------------------

You can check both files on any netlist of the block, before routing, with

.. code-block:: sh

   signoff run signoff/tavira_tr.toml --early build/flow/synth/tavira_tr.v
   signoff run signoff/tavira_tr_90.toml --early build/flow/synth/tavira_tr.v

or with a placed DEF in place of the netlist. This reads each mode at every
corner with ideal clocks and judges the clocks, limits, port budgets, derates,
that every endpoint is constrained and every crossing bounded, and that each
exception has a reason and matches a path. It doesn't judge slack, electrical
limits or what a budget counts from, which only a whole sign-off run does.
