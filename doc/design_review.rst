Design review
=============

The plan was reviewed against the requirements before design work, by
reviewers who had no part in it and who worked concrete cases through it.
A second reading of the plan and the requirements added cases S1 to S4.
Each row gives the failing case, its severity, the fix now in the
specification, and the test or run that covers it. Runs are named by the
testbench's ``+test`` argument.

Checked and found sound in the first review: the outline arithmetic (about
3,010 x 1,880 um), both macro rows with 60 um gaps, pin counts per edge,
the port budgets (7.1, 5.85 and 28.9 ns inside the block), the half-cycle
SRAM read path (about 5 ns of wire), the 12.5 ns crossing bound, IR drop
at a met5 pitch up to about 270 um, and scan at about ten chains of 650
flops. Taps add about 0.06 mm2 and are counted in the starting utilization.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - R1
     - A 512-cycle sweep leaves tones 1,024 to 2,047 of the 1024x8 macros
       at power-up contents, so the first tone 1,500 after reset reads X
       and its weight reaches the sums and the NCO.
     - high
     - The sweep takes 1,024 cycles and ``fft_tone_ready`` stays low until
       it ends.
     - ``reset_core``: tones 0, 1,023, 1,024 and 2,047 in the first cycle
       allowed, zero bit load, no correction; gate simulation from the
       all-ones start (sign-off ``gatesim``).
   * - R2
     - With ``dm_ready`` only registered the output stage drops, repeats
       or halves the rate: about 4,100 cycles a symbol and 8,190 for
       4,096 samples.
     - high
     - A link's ready input may drive the load enable of its output
       stage, and the 16-entry output FIFO covers the credit loop.
     - ``workload`` (``symbol_cycles``), ``throughput``
       (``resample_cycles``), ``backpressure``.
   * - R3
     - A six-cycle CORDIC for the counter-rotation factor finishes in
       cycle 7, so the tone leaves in cycle 12.
     - high
     - The phase ``k * theta`` is formed in cycle 1 and the factor comes
       from a table in cycle 2.
     - Latency assertion (at most 9 cycles) in every run.
   * - R4
     - The update ends in cycle 10, not 8, leaving one cycle of reserve in
       the 36-cycle loop budget.
     - medium
     - The reciprocal of D is formed while the last update is in flight,
       leaving 8 cycles of reserve.
     - Assertion in every run that ``fft_tone_ready`` is high again by
       cycle 36 after the last tone.
   * - R5
     - Two tones of index k in cycles 0 and 1: the second reads a stale
       coefficient and its write-back overwrites the first update.
     - medium
     - Same-index and error-average pair stalls in the issue stage.
     - ``hazard``: the same index and the pair 2m, 2m+1 at every gap from
       0 to 12 cycles, against the model.
   * - R6
     - After reset every weight is zero, so D = 0 and a divider returns
       full scale; likewise one weighted tone, or all weight on one index.
     - high
     - Below W = 4 or D = 2**16 no correction is applied, and the status
       header flags it.
     - ``degenerate``: each case checks delta, the rate, theta and the
       flags.
   * - R7
     - Read-address pins of the 512x32 macro lie on three sides; a
       floorplan that finds pins by side misroutes twelve nets.
     - medium
     - 60 um gaps on both sides of every macro, and pin scripts that find
       pins by name.
     - The floorplan check, and global routing with no overflow around
       the macros.
   * - R8
     - The AFE chain, stitched toward the east scan pins, can end on a
       synchronizer's first stage, which then also drives ``scan_out``.
     - medium
     - No chain ends on a synchronizer or reset-synchronizer stage, and
       the stages of one synchronizer stay consecutive.
     - The chain check in CI, and sign-off's crossing check after scan.
   * - S1
     - The plan's estimator takes the phase of ``e * conj(x)``, which is
       the channel's phase less 90 degrees, not the drift. Tones 100 and
       200 with channel phases 0 and 40 degrees give a slope 400 times the
       true drift.
     - high
     - The estimator takes the phase of ``C_new * conj(C_old)``, the change
       of the coefficient.
     - Model test with a channel phase slope; ``loop`` run against the
       model.
   * - S2
     - Counter-rotating by the whole correction hides it from the loop:
       with an offset of 0.01 sample a symbol the integrator grows without
       bound.
     - high
     - Only the proportional jump p is counter-rotated. The rate f is not.
     - Closed-loop model test with a constant offset, in which f settles
       and the drift goes to zero.
   * - S3
     - SRAM read data ends at the next rising edge of ``clk1``, but the
       Liberty arc starts at the falling edge, so static timing sees half
       a cycle of hold margin even when the capture flop's clock comes
       late.
     - medium
     - The capture flop's clock must arrive no later than its macro's
       ``clk1``, with on-chip variation, at both corners.
     - The read-data capture-clock check of ``make signoff``, at both
       corners with 5% derates: every capture flop is clocked at least
       0.16 ns before its macro's ``clk1`` (routed run R6).
   * - S4
     - A tone absent for 100 symbols misses the rotations of those
       symbols and returns about 88 degrees off.
     - high
     - Each tone is counter-rotated by its index times the accumulated
       rotation, before the stored coefficient, and the LMS update uses
       the rotated tone.
     - Model test of a returning tone; ``absent`` run against the model.

Changes after release 1.0
-------------------------

The RTL was frozen for release 1.0 at commit fe09f2b, on the RTL of commit
73e5649, and release 1.0 (commit 30bf9e7) was built from it. The change
below is the first to the RTL after that freeze, and release 1.1 is built
from it.

The review of release 1.0 found two faults in the Farrow resampler. Both
are fixed by one RTL change after the release: ``FARROW_TAPS`` goes from 4
to 6, and a new coefficient package (s12.10) replaces the released tables.
The specification gives the design and its figures (*Tavira-TR
specification*, section Farrow resampler).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - A1
     - Four taps were chosen as the count nearest the 37,000-cell
       estimate, but six taps add only 214 cells (0.5%, run S1), less than
       the 3 to 4% by which the run's two synthesis calls differed. For
       that saving a sine at fs/8 leaves -37.0 dB against -43.1 dB, and
       the worst error from 0 to 0.3 fs is -12.2 dB against -31.6 dB.
     - medium
     - ``FARROW_TAPS`` is 6. The planned size is now the measured one, so
       the nearest-estimate rule no longer decides.
     - ``farrow_design.py --table``; ``line_error.py``, worst tone -52.2
       against -42.7 dB at +10 ppm; vectors generated for six taps, read
       back by ``generate.py --check``, and the bench's ``resample`` and
       ``extremes`` runs against them.
   * - A2
     - The released six-tap figures come from the coefficient design, not
       the tap count. The Kaiser-windowed sinc kernel ripples across the
       band, so six taps leave -53.5 dB at fs/16, worse than four taps,
       and -22.6 dB at 0.3 fs, while a null gives -68.3 dB at fs/8.
     - medium
     - Minimax coefficients from a linear program over 0 to 0.3 fs, with
       symmetry, exactness at mu = 0 and 1 and exact cubic inputs before
       rounding, rounded by search to s12.10, the narrowest width that
       keeps the designed error. The branch sum drops 8 bits to s.15.
     - ``farrow_design.py --check`` and ``--table``; the model's sine test
       through the bit-exact resampler at 4, 6 and 8 taps (-65.5 dB at
       fs/16 for six taps).

Changes after release 1.1
-------------------------

Release 1.1 is commit 5c7f763. The review of release 1.1 found the slope
estimator far above its planned size, with one-cycle multipliers that run
once a symbol and set the block's slack, and power spent where nothing is
computed. Release 1.2 rebuilds the estimator with its function unchanged
at its ports (*Tavira-TR specification*, sections Slope estimator and
Solve schedule). The breakdown of release 1.1 by unit and by part is run
B1 in ``runs/``.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - B1
     - The solve forms D, N and N * R in three passes of one cycle each,
       on five partial-product multipliers (17 by 44 and 26 by 33 bits in
       all) and a six-input 77-bit adder, which then idle for the rest of
       the symbol.
     - medium
     - Ten passes on one 17 by 35 bit multiplier and one accumulator. D
       takes its four passes after the last early slot, and N and N * R
       take six after the last accumulation, so the solve ends two cycles
       later (35 of 36 cycles).
     - The unit bench of the estimator against release 1.1 (every solve's
       delta and flags, latency 17 against 15 cycles); the block bench;
       mutants at the sign-off draw and at seed 2.
   * - B2
     - Outside its passes the solve's operand selection passes the index
       sums to the multipliers, so they switch with every weighted tone.
       The products of ``C_new * conj(C_old)`` switch for tones without an
       update.
     - medium
     - The solve's operands are an AND-OR of the passes' selects and rest
       at zero. The old coefficient is held at zero for a tone without an
       update.
     - Workload power per unit, runs B1 and B2.
   * - B3
     - The latency table gave 28 cycles and 8 of reserve, but the bench
       measured 33: it left out the write-back cycle, two CORDIC stages
       and the status packet before ``fft_tone_ready``.
     - low
     - The table gives the cycles of each step as the bench measures them.
     - Assertion in every run that ``fft_tone_ready`` is high again by
       cycle 36 after the last tone (35 measured).
   * - B4
     - The specification gave Sp and Skp one bit wider (s34, s45) than the
       sums that the RTL keeps (s33, s44). Both hold 2,048 weighted tones.
     - low
     - The specification gives the RTL's widths.
     - The unit bench's full symbol at the sums' widths.

Changes after release 1.2
-------------------------

Release 1.2 is commit 19864b8, layout R15, which carried no spare cells, so
any later change of function would have needed every mask again. The base
layout R16 keeps release 1.2's RTL and adds a pool of spare cells
(*Tavira-TR implementation*, section Spare cells). Release 1.3 then makes
one change of function in metal alone, layout R17 (section Metal-only ECO).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - C1
     - The status packet shows the rate f, but not whether a correction
       was cut by the rate's saturation, so a line whose clock offset lies
       beyond the rate's range looks locked while the loop is pinned at
       its limit.
     - medium
     - Word 3 gains bit 8, "rate clipped", by the rule of the
       specification (*Tavira-TR specification*, section Loop filter, Rate
       clipped), built from spare cells of R16.
     - Six scenarios in the loop and reset_core cases, each also run alone
       and seen to fail on release 1.2's RTL; the extremes and resample
       cases, whose clipped corrections now show the flag; model tests;
       sign-off's rtl and equivalence checks on R17.
   * - C2
     - The core reset clears the flag, but every packet carries the flag of
       its own solve, which overwrites it, so the clear can't be seen at the
       ports. A copy of the RTL without it passes every case.
     - low
     - Kept, so that the register starts known in simulation and scan;
       no port-level test can cover it.
     - Not covered at the ports; the equivalence checks compare the
       register's reset pin.

Changes after release 1.3
-------------------------

Release 1.3 is commit 8ccb655, layout R17. Release 1.4 keeps its function
and builds a new base, R19, from its RTL with a shallower clock tree and
with the macro ports' clocks gated (*Tavira-TR implementation*, section
Clock tree).

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - D1
     - Every macro clock pin takes every edge of ``core_clk``, though a
       tone cycle selects at most five of the sixteen ports, and the SRAM
       Liberty charges each edge the same energy whatever ``csb``. That is
       most of the macros' 32.66 mW of Liberty power on the workload (W17).
     - medium
     - Each port's clock passes through a scan-capable clock gate enabled
       by the port's select. The saving is the SRAM model's: the macro's
       own circuit may gate its clock inside when deselected, so the
       silicon saving can be smaller.
     - The wrapper bench (``make macro-gate-bench``), which counts the
       edges at each macro clock pin against the selected cycles and reads
       back every write, with ten kinds of bad copy of the wrappers that must
       fail it; the twelve block cases; sign-off's equivalence and rtl
       checks on R18 and R19.
   * - D2
     - An idle read port's data pins now hold the last word read, where
       the kit's model gave X after every edge of ``clk1``, so the capture
       flops take that word again in the cycles after no read.
     - low
     - Kept. The X only ever meant "not valid", and the capture flops
       still take the data of every read at the next edge.
     - The twelve block cases, which compare every output word; the
       wrapper bench compares read data only after a read.
   * - D3
     - The loop filter's and the status unit's held registers (178 flops)
       load only around a solve, about twice in a symbol of 2,056 cycles,
       but stood behind no clock gate, so they and their leaves of the
       tree took the clock in every cycle.
     - low
     - ``u_loop_filter.u_solve_gate`` (enabled by ``solve_valid`` or
       ``nco_load``) and ``u_status_unit.u_packet_gate`` (enabled by
       ``solve_valid``, ``nco_load`` or ``sending``) clock them, and each
       register keeps its own load condition.
     - The twelve block cases, whose status packets carry every one of
       these registers; the loop and reset_core cases with the rate
       clipped scenarios; sign-off's mutants, rtl and equivalence checks.
   * - D4
     - The pin placer placed the pins again for every netlist, so the first
       base of release 1.4 (layout R18) had 135 of its 160 signal pins
       elsewhere than release 1.3, and the chip's routing to them would
       have had to change.
     - high
     - Every signal pin is created with the shape that R17 has and fixed
       before placement, from ``flow/pin_positions.txt``.
     - The floorplan check holds the placed and the final DEF to that file
       (``make ci-flow``, ``make floorplan-final``), and fails on a layout
       whose first pin moves by 0.46 um.


Compact derivative
------------------

The plan of the compact derivative (*Tavira-TR implementation*, section
Compact derivative) was read by a reviewer who had no part in it, with
only the specification, the floorplan notes and the plan. Rows E1 to E14
are the faults found. Each serious one has a trial or a check.

.. list-table::
   :header-rows: 1
   :widths: 5 38 8 27 22

   * - Row
     - Failing case
     - Severity
     - Fix or reason
     - Covered by
   * - E1
     - The base layout's floorplan targets (45% utilization, 1.6:1, two
       full macro rows) fail on the derivative, which is square, near 61%
       and has two macros in the middle.
     - high
     - The derivative has limits of its own (the 80 MHz grade's with a die
       of at most 4,410,000 um2), and the floorplan check holds each
       layout to its own plan: each side at most 2,100 um, 61% within 1.5
       points after placement, the macros at their recorded places.
     - ``make VARIANT=compact ci-flow`` and ``floorplan-final``, with bad
       layouts of a 2,101 um side, a moved pin, a moved macro and a macro
       in the keep-out; the base layout's check is unchanged.
   * - E2
     - The FFT tone gap and the demapper gap are 70.4 um, against 144.9
       and 90.6 um in R20, and each also carries the side pins of two
       coefficient macros, so 125 to 160 nets may overflow them.
     - high
     - Kept. The global routes of every trial were read for the gaps.
     - Trials C1 to C3: no overflow in any row gap; the residual
       overflow of C3 lies beside the middle macros.
   * - E3
     - The tone port's path to ``u_tone_pipeline.tone_ready`` (13 cells,
       +0.483 ns in run P3) grows when the tone pipeline stands far from
       the south edge.
     - high
     - The middle macros stand at the ends of the core, so the column
       above the tone gap leads straight to the demapper gap.
     - Trial C0, with a 60 um gap between the middle macros: -0.789 ns on
       this path after placement; C1: +0.015 ns; sign-off setup on the
       routed layout.
   * - E4
     - The RC table and the stage margins are fitted to R20, and the
       derivative's wires differ.
     - high
     - Both checks run on the derivative's own extraction at 12.5 ns.
     - ``make VARIANT=compact signoff-steps`` (``rc-correlation``,
       ``stage-margins``, with their bad inputs).
   * - E5
     - The west and east pin stretches run from the south row to the north
       row, so pins can face the middle macros and their 60 um channels.
       The first placement put the AFE pins at y 1,187 to 1,242 um, beside
       ``u_err_sram_0``.
     - medium
     - Kept. The AFE link runs at 17.664 MHz with 26 ns budgets, and the
       channel beside ``u_err_sram_0`` leads to the north band within
       50 to 100 um.
     - The link lengths of the routed layout against R20's (release
       record), sign-off's port budgets.
   * - E6
     - The slope estimator can't stand between the bit-load macros, since
       ``u_err_sram_1`` fills the space between them.
     - medium
     - Kept. The estimator's worst path (bit-load read data to
       ``early_wk``) is timed in every trial.
     - Trials C1 to C3 after placement (+0.123 to +0.330 ns on that
       path); sign-off setup.
   * - E7
     - The drop estimate of 0.45% scales only the met5 share of R20's
       0.69%, and the local share grows with the power density.
     - medium
     - The estimate is bounded by 0.68% instead. The limit is 1.5%.
     - Sign-off ``ir`` on the routed layout with the derivative's feed
       points.
   * - E8
     - The pocket above ``u_bits_sram_1``, between ``u_coef_sram_3`` and
       the keep-out, can strand logic, and its write port faces no edge
       channel.
     - medium
     - The row's soft blockage covers the pocket from the macro's top to
       the core edge, so it holds wires and repair buffers only.
     - The floorplan and the placed picture; global route of C3.
   * - E9
     - A read capture flop whose clock arrives after its macro's ``clk1``
       loses the read data's half cycle, and the middle macros stand far
       from the issue logic.
     - medium
     - Unchanged flow: ``clk1`` hangs below its capture flops through a
       chain of buffers.
     - The capture clock check at ss and ff after the tree and on the
       routed layout, for all sixteen ports.
   * - E10
     - Shorter AFE and FFT sample links leave less wire on the input
       paths, so the hold that the inputs need at ff may rise.
     - medium
     - The minimum input delay is 0 ns on every port, so the block must
       meet hold alone, and the hand-off gives what each input needs.
     - Sign-off hold at ff; the hand-off views' input hold report.
   * - E11
     - Nothing in CI builds the derivative, so a change of the shared
       macro or pin scripts could break it unnoticed.
     - medium
     - CI runs the derivative's flow through placement with its checks and
       its early sign-off.
     - ``make ci-compact`` inside ``make ci``.
   * - E12
     - The decap target of 2,750 pF in the logic needs about 0.8 mm2 of the
       1.0 mm2 of free rows left in the logic.
     - medium
     - Seen on layout C6: the decap step stopped at 2,396 pF. The
       derivative counts only the rows within half a met4 pitch of a
       macro's supply pins as the macro's (``DECAP_MACRO_BAND`` 27.2 um).
     - The decap step, which stops below its target; C6 placed 2,750 pF.
   * - E13
     - Chain 0 stands in the south-west, far from the east scan ports, and
       the northern chains end above the east stretch.
     - low
     - Kept. Scan shift runs at 20 MHz with 10 ns budgets.
     - Scan shift simulation on the placed and routed netlists; sign-off
       shift timing.
   * - E14
     - The channel table leaves out the middle macros' outer read address
       bits and the column-side strips, and some widths differ from the
       placed design.
     - low
     - The plan's figures were corrected from the placed design.
     - The plan.
