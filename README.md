# Tavira-TR

Tavira-TR is the timing-recovery and frequency-domain equalizer block of a
VDSL2 receiver for one line of up to 2,048 tones. It resamples the AFE's
14-bit samples with a cubic Farrow interpolator driven by an NCO, equalizes
each FFT tone with one complex coefficient adapted by decision-directed LMS,
estimates the sampling-clock drift from the phase change of the coefficient
updates, and closes a second-order loop back to the NCO. It is one flat
level, `tavira_tr`, of about 39,000 cells and eight SRAM macros in sky130hd
at an 80 MHz core clock, on a die of 3,072.80 x 1,920.32 um.

![Routed layout R17 with its signal wires hidden](runs/tavira_tr_routed.png)

*Layout R17, drawn by `make picture-routed` from the final DEF: the SRAM
macros, logic cells and decap, the 46 clusters of spare cells, the met4 and
met5 supply straps, the signal and supply pins on each edge, and the
keep-out in the north-east corner.*

## Release 1.3

**Release 1.3** is commit 8ccb655, layouts R16 and R17. Release 1.2's
layout carried no spare cells, so any change of function after tape-out
would have needed every mask again. R16 is the new base: release 1.2's RTL
and flow with a pool of 690 spare cells in 46 clusters of 15 over the logic
(1.8% of its cells), tied low and left open, and locked through the flow
(*Tavira-TR implementation*, section Spare cells). R17 is R16's metal-only
ECO and the layout of release 1.3. It adds bit 8 of word 3 of the symbol
status packet, "rate clipped", set when a solve applies a correction and
the integrator's sum lies outside the rate's 24-bit range (*Tavira-TR
specification*, section Loop filter, Rate clipped). Five spare cells of
cluster `c28` build it: an AND-OR-invert, two NANDs, a mux and a scan flop,
which takes its clock from a nearby `core_clk` leaf and joins chain 6
(now 517 flops). No instance was added, removed, moved, resized or swapped:
the project's ECO check finds every GDS layer below `mcon` of R17 equal to
R16's and R16's components unchanged in R17, with 5 nets added and 11
rewired.

`make signoff SIGNOFF_FLAGS=--release` in a clean clone of that commit
(run W17) built R16 and then R17 from the committed files and gave **SIGNOFF
PASS** with the release bars on R17 (30 checks passed, 4 with nothing to
judge), with every project check passing beside it (14 passed, 0 failed).
The hand-off views of R17 were built and checked in the same clone.
The clone's R16 DEF has the hash that `runs/base_layout.sha256` records,
that of run W14, the whole sign-off of R16 with `--record` that wrote
`runs/signoff.csv`. `runs/release_1_3.rst` is the release record, and
`runs/spare_cells.rst` the table of every spare cell, used and free.

| Figure | R15 (release 1.2) | R16 (base, W14) | R17 (release 1.3, W17) |
|---|---|---|---|
| Cells after synthesis of the block's RTL | 38,930 | 38,930 | 38,546 |
| Spare cells, used | none | 690, 0 | 690, 5 |
| Utilization | 45.66% | 45.81% | 45.81% |
| Setup slack at ss_100C_1v60 | +0.658 ns | +0.629 ns | +0.629 ns |
| Hold slack at ff_n40C_1v95 | +0.103 ns | +0.115 ns | +0.115 ns |
| Workload power (74.66 mW of it in the macros) | 108.13 mW | 107.78 mW | 107.79 mW |
| Leakage | 0.1261 mW | 0.1261 mW | 0.1261 mW |
| Static drop, worst rail | 0.98% | 0.98% | 0.98% |
| Wire length | 2,398,715 um | 2,403,195 um | 2,403,716 um |

R17's synthesis count is that of the new RTL, which sign-off proves R17
equal to; synthesis of the changed RTL came out 384 cells smaller, while
the layout holds R16's cells. The ECO's worst endpoint, the flag's data
input, has +0.902 ns of setup slack at the slow corner and +0.296 ns of
hold at the fast one, so none of the pool's buffers or delay cells was
needed for hold. The base layout stays buildable once the RTL has moved on:
the Makefile writes release 1.2's RTL from commit 19864b8 into the build
folder at every call and synthesizes the base from it (*Tavira-TR
implementation*, section Metal-only ECO, gives the reason), so a checkout
needs the project's history.

## Earlier releases

**Release 1.2** is commit 19864b8, layout R15. It rebuilt the slope
estimator for its duty with its function unchanged at its ports: the
once-a-symbol solve runs in ten passes on one 17 by 35 bit multiplier, its
estimator takes 14,660 cells against release 1.1's 17,834, and the last
tone to the new delay takes 35 cycles of the 36 allowed. You rebuild it
with `git checkout 19864b8` and `make signoff`, and its release run W13 is
recorded in `runs/release_1_2.rst`.

**Release 1.1** is commit 5c7f763, layout R13, with six taps in the Farrow
resampler in place of four. You rebuild it with `git checkout 5c7f763` and
`make signoff`, and its release runs W9 and W10 are recorded in
`runs/release_1_1.rst`.

| Worst interpolation error (dB) | fs/32 | fs/16 | fs/8 | fs/4 | 3fs/8 |
|---|---|---|---|---|---|
| Release 1.0, four taps | -46.9 | -54.9 | -37.0 | -17.1 | -6.4 |
| Release 1.1 to 1.3, six taps | -88.7 | -65.2 | -43.1 | -33.2 | -12.5 |

**Release 1.0** is commit 30bf9e7, layout R9, with four taps. You rebuild
it with `git checkout 30bf9e7` and `make signoff`, and its release run W6 is
recorded in `runs/release.rst`.

**Closed:** the spare-cell pool of the base layout R16 with its whole
sign-off and record (run W14), the rate clipped flag in the specification,
model, cases and RTL with its scenarios failing on release 1.2 and passing
now, the metal-only ECO R17 with the project's ECO check and its bad
layouts, the whole sign-off with the release bars on R17 and every project
check (run W17), and the hand-off views of R17 with their check. **Open:**
the two cell targets of the estimator, which stand in `signoff/pending` as
the project's own rows, outside sign-off's checks. The clock tree's depth
and power (3.65 ns at the slow corner on R16 and R17, 8.9 mW) were left to
the next release. The known limitations are listed below.

| Target | Limit | Measured (R17, release run W17) |
|---|---|---|
| Core clock, setup at ss_100C_1v60, extracted, 5% derates | 12.5 ns | +0.629 ns slack (release 1.2: +0.658 ns) |
| Hold at ff_n40C_1v95, both modes | 0 ns | +0.115 ns slack |
| Scan shift mode (20 MHz), setup | 50 ns | +7.68 ns slack |
| Port budgets (AFE 26 ns, FFT 5 ns, demapper 6.25 ns, scan 5 ns; 10 ns in shift), `buf_4` drivers, 20 fF loads | met in every mode and corner | slack and electrical checks pass |
| Input FIFO pointers and asynchronous resets | 12.5 ns | constrained check passes |
| Static IR drop per rail, from the met5 pins | 1.5% (the block's share of 3%) | 0.87% VDD, 0.98% VSS (17.6 mV) |
| DRC, LVS, antennas, router | clean | 0 markers, clean, clean, 0 |
| Signal layers | met1 to met4, met5 for supply | routing check passes |
| Port registers from mean clock arrival | 500 ps | 152 ps |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 112 ps |
| SRAM read-data capture clock no later than `clk1`, with derates | 0 ns | 0.59 ns early (slow), 0.24 ns early (fast) |
| RC correlation, 500 worst endpoints | 0.5 ns worst, 0.125 ns median | 0.162 ns, 0.029 ns (the ECO's four endpoints left out) |
| Stage margins (1.0, 0.5, 0.3, 0.2 ns) | routed WNS above each stage's less its margin | pass at every stage |
| Symbol time, 2,048 tones (`symbol_cycles`) | 2,100 cycles | 2,056 |
| Resampler throughput (`resample_cycles`) | 4,140 cycles | 4,096 |
| Tone in to equalized tone out | 9 cycles | 8 (bench assertion) |
| Last tone to new delay in effect | 36 cycles | 35 (bench assertion on ready; release 1.1: 33) |
| Outline, fixed at RTL freeze | 5,900,760 um2, 1.6:1, 45% starting utilization | 3,072.80 x 1,920.32 um (5,900,759 um2) |
| Scan chains | 700 flops, domains apart | 11 chains: 273 `afe_clk` flops, ten of 515 to 517 `core_clk` flops |
| Mutants, coverage | 85% and 70%; 90% | 96.7% and 100%; 96.5% of lines, 93.0% of branches |
| Cells | 74,000 ceiling | 38,546 after synthesis of the release 1.3 RTL (release 1.2: 38,930), 38,018 logic cells; the layout holds R16's cells and 690 spares |
| Workload power, logic without the macros | below release 1.1's 34.49 mW | 33.13 mW (107.79 less 74.66 mW of macros; release 1.2: 33.47 mW, run B2) |

## Known limitations

* Every figure through an SRAM macro, the power (107.8 mW on the workload
  run, 74.7 mW of it in the macros) and the static drop are estimates: the
  SRAMs have typical-only Liberty views, which sign-off derates by 10%.
  The macros' 74.7 mW is Liberty's 32.7 mW, almost all of it the clock
  pins' energy of every edge, plus the specification's 6 mW and 3 mW per
  macro, which sign-off adds on top (run B1). If the specification's
  figures are each macro's whole power, the macros are counted twice, and
  the power and the static drop are pessimistic by up to 32.7 mW of
  macro current.
* The slope estimator takes 14,660 cells against the target of 10,000 and
  the plan's 5,500, and its once-a-symbol solve 4,551 against 1,500, both
  listed in `signoff/pending`. Its per-tone parts alone take 10,109 cells at one
  tone a cycle and the specification's widths, and the solve's latency
  sets its multiplier (*Tavira-TR specification*, section Estimator size).
  The block comes to 38,546 cells against the 37,000 estimate, plus 690
  spare cells in the layout.
* The workload's symbols are about 2,090 cycles apart, so the estimator's
  power saving on a line with symbols of 20,000 cycles, where its per-tone
  parts rest for nine tenths of the time, was not measured.
* The last tone to the new delay takes 35 of the 36 cycles that the
  specification allows, which leaves one cycle of reserve.
* Density and metal fill are not checked at block level. No metal fill is
  added, so the density rules are left to the chip.
* The equivalence of the routed netlist with the RTL rests 908 of its
  16,778 compare points on 20,000 random cycles, not on a proof.
* The six-tap interpolator's error rises to -33.2 dB at fs/4 and -12.5 dB
  at 3fs/8, and above 0.3 fs no six-tap cubic design keeps the lower band's
  figures (*Tavira-TR specification*, section Farrow resampler). The
  model's line test measures tones up to fs/8 only.
* The clock reaches the `core_clk` registers 3.65 ns after the pin at
  ss_100C_1v60 on R16 and R17 (1.36 ns at ff_n40C_1v95), against 3.74 ns
  on R15, and the tree takes 8.9 mW. Only the tree builder's settings of
  release 1.1 were tried, and the tree was not tuned in release 1.3.
  Inputs need hold at the pin at the fast corner unless the chip's tree
  gives the block's clock pin that latency (*Tavira-TR integration*,
  section Clocks).
* The decap's effect on the droop within a cycle rests on a charge estimate
  (5.5 nF); sign-off analyses static drop only.
* Sign-off's own mutant draw on the release 1.3 RTL (run M5) leaves one
  survivor of 30, on the delta's overflow mask, which the block bench does
  not catch; the estimator's unit bench catches it (`make
  estimator-bench-fault`). The draw with `--seed 2` (run M6) leaves one,
  on the status unit's low-weight flag, which `make mutant-proof` proves
  can't be seen at the ports, on the RTL in functional mode, with the cuts
  and conditions that `tests/README.rst` lists. In M6 sign-off set the
  NCO's mutant 93, a survivor of release 1.2's draw, aside without a proof,
  for a reason that was not found. Scan mode and the netlist are not
  covered by the project's proofs. Neither draw put a mutant in the rate
  clipped logic; of nine changes made to it by hand, the cases catch eight.
* The core reset's clear of the rate clipped flag can't be seen at the
  ports, because every status packet carries the flag of its own solve, so
  no case covers it and an RTL without it passes them all (*Tavira-TR
  design review*, row C2). Sign-off's equivalence checks do compare the
  register's reset pin on the layout.
* The ECO's plan finds the nets of the new logic by simulating the base
  netlist on random values, which proves nothing; sign-off's RTL and
  equivalence checks prove the result. The ECO check compares the GDS
  layers below `mcon` and the DEF's components, but not the DEF's pins,
  blockages or rows, nor the GDS against the DEF.
* The base layout is built from release 1.2's RTL at commit 19864b8, so a
  checkout without the project's history can't build R16 or R17.
* The spare clusters lie within 181 um of 99% of the logic cells, but the
  SRAM read-data capture flops and repair buffers beside the macros lie up
  to 880 um from the nearest cluster.
* The RC table was fitted on trial layout R7 and is held on R15, where a
  refit moved its factors by 0.9 to 1.1%, inside the 2% for which it is
  kept. It was not refitted on R16 or R17.
* The six merge commits of release 1.0's history keep their default
  messages, which name the folder of a side branch. New messages would give
  every later commit new names, release 1.0's 30bf9e7 and later releases'
  commits among them; `runs/README.rst` says what each merge brought in.

## Using it

You need the sky130A PDK (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`),
KLayout, the tools listed in [tools/README.rst](tools/README.rst), Python 3
with NumPy, SciPy and pytest, Verilator, Yosys with SymbiYosys, OpenSTA
for the power of each unit, and the sign-off command `signoff`, which
judges every target above. How each tool serves each step is given in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off checks of design, bench, coverage and mutants, the estimator's unit bench with its changed copies, the flow through placement with its checks, the equivalence proof of the placed netlist, the early sign-off, scan shift, four-state reset, the proofs of the surviving mutants, the rate clipped scenarios one at a time, and the ECO check on its bad copies of a small layout |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/flow/` |
| `make cts`, `make route`, `make final` | clock tree, routing with decap, fill, the final DEF and the GDS |
| `make eco` | the metal-only ECO of the base layout R16: the new RTL's synthesis, the plan, the rewiring of spare cells with incremental routing, and R17's DEF, netlist and GDS in `build/eco/` |
| `make signoff` | both layouts to GDS, the project's own checks and the whole sign-off of R17 (`LAYOUT=base` signs off R16) |
| `make base-check`, `make eco-check`, `make eco-check-fault` | R16's DEF against its recorded hash; the layers below `mcon` and the components of R17 against R16; the ECO check on copies with a cell moved, a cell swapped and an li1 shape changed |
| `make spare-table`, `make picture-eco`, `make eco-paths` | the table of spare cells in `runs/`, the close-up picture of the ECO, and the setup and hold of its endpoints |
| `make clip-cases`, `make clip-cases-release`, `make cases-bench` | each rate clipped scenario alone through the block testbench, the same on release 1.2's RTL where each must fail, and the twelve cases in the simulator |
| `make handoff`, `make handoff-fault` | the views for chip integration with their check, and the check on five bad views |
| `make rc-fit`, `make rc-correlation`, `make stage-margins`, `make worst-paths` | the RC table's fit, its checks and the worst setup paths on the sign-off extraction |
| `make timing`, `make picture`, `make picture-routed` | placed timing report, layout pictures |
| `make estimator-bench`, `make estimator-bench-fault` | the slope estimator beside release 1.1's on random and directed streams, every solve compared (about 25 s), and the same bench on five changed copies, each of which must fail it |
| `make mutant-proof`, `make mutant-proof-units` | the proofs that the surviving mutants of the status unit and the NCO can't be seen at the ports, with their bad cases (about two minutes, in `make ci`), and the same without the block-level spacing job |
| `python3 scripts/unit_breakdown.py` | cells and workload power of each unit and of each part of the slope estimator, from a netlist and a sign-off run's power inputs |
| `python3 model/farrow_design.py` (`--table`, `--widths`, `--check`) | writes the Farrow coefficient package, prints the error table and the width study, or compares the package with its output |
| `python3 model/line_error.py` | per-tone error of the model's DMT line, four taps as released against six |

`.ci/run` installs what CI needs and calls `make ci`.

## Contents

| Folder | Contents |
|---|---|
| `doc/` | specification, interface, design review, constraints, platform set-up, floorplan, implementation, integration |
| `rtl/` | the SystemVerilog RTL, one module per file |
| `tb/`, `tests/` | the self-checking testbench, generated test vectors and the project's own checks |
| `model/` | the bit-exact reference model and the Farrow coefficient design |
| `constraints/` | SDC for the functional and scan shift modes |
| `platform/` | the platform set-up generated from the installed kit, with the RC table's fit |
| `flow/` | floorplan, power grid, placement, scan, clock tree, decap, GDS and hand-off scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs, their records and the layout picture |
