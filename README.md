# Tavira-TR

Tavira-TR is the timing-recovery and frequency-domain equalizer block of a
VDSL2 receiver for one line of up to 2,048 tones. It resamples the AFE's
14-bit samples with a cubic Farrow interpolator driven by an NCO, equalizes
each FFT tone with one complex coefficient adapted by decision-directed LMS,
estimates the sampling-clock drift from the phase change of the coefficient
updates, and closes a second-order loop back to the NCO. It is one flat
level, `tavira_tr`, of about 39,000 cells and eight SRAM macros in sky130hd
at an 80 MHz core clock, on a die of 3,072.80 x 1,920.32 um.

![Routed layout R15 with its signal wires hidden](runs/tavira_tr_routed.png)

*Layout R15, drawn by `make picture-routed` from the final DEF: the SRAM
macros, logic cells and decap, the met4 and met5 supply straps, the signal
and supply pins on each edge, and the keep-out in the north-east corner.*

## Release 1.2

**Release 1.2** is commit 19864b8, layout R15. Against release 1.1 it
rebuilds the slope estimator for its duty, with its function unchanged at
its ports (*Tavira-TR specification*, sections Slope estimator and Solve
schedule). The once-a-symbol solve runs in ten passes on one 17 by 35 bit
multiplier and one accumulator in place of three one-cycle passes on five
partial-product multipliers. Its operands rest at zero between passes. The
CORDIC weights the phase in its last stage and carries the tone's index,
so the phase sums add `w * phase` and `k * (w * phase)`, and the old
coefficient is held at zero for a tone without an update. The solve ends
two cycles later: the last tone to the new delay takes 35 cycles of the
36 allowed, against 33. Ports, clocks, modes, memories, outline,
floorplan, power grid and the flow's stages are those of release 1.1.
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of that commit
(run W13) built the layout from the RTL and gave **SIGNOFF PASS** with the
release bars (30 checks passed, 4 with nothing to judge), with every
project check passing beside it (11 passed, 0 failed), in 58 min 18 s. The
hand-off views were built and checked in the same clone. The figures below
are W13's and equal those of run W11 (commit e9d6378), the whole sign-off
of R15 that recorded `runs/signoff.csv`. `runs/release_1_2.rst` is the
release record, `runs/release_1_2_layouts.rst` records the layouts of
release 1.2, and `runs/breakdown_1_2.rst` the cells and power of each unit
against release 1.1. Later commits change no input of the layout: they
add the release record.

| Release 1.2 against 1.1 | Release 1.1 (R13) | Release 1.2 (R15) |
|---|---|---|
| Cells after synthesis, block | 42,914 | 38,930 |
| Cells after synthesis, slope estimator (runs B1, B2) | 17,834 | 14,660 |
| Cells of the once-a-symbol solve | 7,599 | 4,551 |
| Workload power, logic (without the macros' 74.66 mW) | 34.49 mW | 33.47 mW |
| Workload power, slope estimator | 5.38 mW | 3.88 mW |
| Workload power, clock tree | 8.00 mW | 9.25 mW |
| Setup slack at ss_100C_1v60 | +0.331 ns | +0.658 ns |
| Last tone to new delay (limit 36 cycles) | 33 | 35 |

The estimator's targets of 10,000 cells and of 1,500 cells for its solve
are missed, and both stand in `signoff/pending` with their figures. The parts
that work on every tone at one tone a cycle take 10,109 cells on their
own, and the solve's latency of seven cycles after the last accumulation
sets its multiplier (*Tavira-TR specification*, section Estimator size).
The logic's workload power is below release 1.1's, and the estimator's
fell by 1.50 mW, but a larger clock tree took 1.25 mW of that back.

**Release 1.1** is commit 5c7f763, layout R13, with six taps in the Farrow
resampler in place of four. You rebuild it with `git checkout 5c7f763` and
`make signoff`, and its release runs W9 and W10 are recorded in
`runs/release_1_1.rst`.

| Worst interpolation error (dB) | fs/32 | fs/16 | fs/8 | fs/4 | 3fs/8 |
|---|---|---|---|---|---|
| Release 1.0, four taps | -46.9 | -54.9 | -37.0 | -17.1 | -6.4 |
| Release 1.1 and 1.2, six taps | -88.7 | -65.2 | -43.1 | -33.2 | -12.5 |

**Release 1.0** is commit 30bf9e7, layout R9, with four taps. You rebuild
it with `git checkout 30bf9e7` and `make signoff`, and its release run W6 is
recorded in `runs/release.rst`.

**Closed:** the estimator's rebuild with its unit bench against release
1.1, its power and the solve's latency inside their limits, the whole
sign-off with the release bars on R15 and every project check (run W13),
the RC table held on R15 under the 2% rule, and the hand-off views of R15
with their check. **Open:** the
two cell targets of the estimator, which stand in `signoff/pending` as the
project's own rows, outside sign-off's checks. The known limitations
are listed below.

| Target | Limit | Measured (R15, release run W13) |
|---|---|---|
| Core clock, setup at ss_100C_1v60, extracted, 5% derates | 12.5 ns | +0.658 ns slack (release 1.1: +0.331 ns) |
| Hold at ff_n40C_1v95, both modes | 0 ns | +0.103 ns slack |
| Scan shift mode (20 MHz), setup | 50 ns | +7.48 ns slack |
| Port budgets (AFE 26 ns, FFT 5 ns, demapper 6.25 ns, scan 5 ns; 10 ns in shift), `buf_4` drivers, 20 fF loads | met in every mode and corner | slack and electrical checks pass |
| Input FIFO pointers and asynchronous resets | 12.5 ns | constrained check passes |
| Static IR drop per rail, from the met5 pins | 1.5% (the block's share of 3%) | 0.88% VDD, 0.98% VSS (17.6 mV) |
| DRC, LVS, antennas, router | clean | 0 markers, clean, clean, 0 |
| Signal layers | met1 to met4, met5 for supply | routing check passes |
| Port registers from mean clock arrival | 500 ps | 133 ps |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 110 ps |
| SRAM read-data capture clock no later than `clk1`, with derates | 0 ns | 0.59 ns early (slow), 0.24 ns early (fast) |
| RC correlation, 500 worst endpoints | 0.5 ns worst, 0.125 ns median | 0.145 ns, 0.033 ns |
| Stage margins (1.0, 0.5, 0.3, 0.2 ns) | routed WNS above each stage's less its margin | pass at every stage |
| Symbol time, 2,048 tones (`symbol_cycles`) | 2,100 cycles | 2,056 |
| Resampler throughput (`resample_cycles`) | 4,140 cycles | 4,096 |
| Tone in to equalized tone out | 9 cycles | 8 (bench assertion) |
| Last tone to new delay in effect | 36 cycles | 35 (bench assertion on ready; release 1.1: 33) |
| Outline, fixed at RTL freeze | 5,900,760 um2, 1.6:1, 45% starting utilization | 3,072.80 x 1,920.32 um (5,900,759 um2) |
| Scan chains | 700 flops, domains apart | 11 chains: 273 `afe_clk` flops, ten of 515 or 516 `core_clk` flops |
| Mutants, coverage | 85% and 70%; 90% | 96.7% and 100%; 96.3% of lines, 92.5% of branches |
| Cells | 74,000 ceiling | 38,930 after synthesis (release 1.1: 42,914), 38,410 logic cells |
| Workload power, logic without the macros | below release 1.1's 34.49 mW | 33.47 mW (run B2) |

## Known limitations

* Every figure through an SRAM macro, the power (108.1 mW on the workload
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
  The block comes to 38,930 cells against the 37,000 estimate.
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
* The clock reaches the `core_clk` registers 3.74 ns after the pin at
  ss_100C_1v60 (1.39 ns at ff_n40C_1v95), 0.24 ns later than in release
  1.1, and R15's tree takes 1.25 mW more than R13's (run B2). Only the tree
  builder's settings of release 1.1 were tried. Inputs need up to
  1.22 ns of hold at the pin at the fast corner unless the chip's tree
  gives the block's clock pin that latency (*Tavira-TR integration*,
  section Clocks).
* The decap's effect on the droop within a cycle rests on a charge estimate
  (5.5 nF); sign-off analyses static drop only.
* Sign-off's own mutant draw on the release 1.2 RTL (run M3) leaves one
  survivor of 30, on the delta's overflow mask, which the block bench does
  not catch; the estimator's unit bench catches it (`make
  estimator-bench-fault`). The draw with `--seed 2` (run M4) leaves two,
  on the status unit's low-weight flag and on the NCO's load, and run F3
  proved that neither can be seen at the ports, on the RTL in functional
  mode, with the cuts and conditions that `tests/README.rst` lists. Scan
  mode and the netlist are not covered by those proofs.
* The RC table was fitted on trial layout R7 and is held on R15, where a
  refit moves its factors by 0.9 to 1.1%, inside the 2% for which it is
  kept.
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
| `make ci` | the test command: model tests, the sign-off checks of design, bench, coverage and mutants, the estimator's unit bench with its changed copies, the flow through placement with its checks, the equivalence proof of the placed netlist, the early sign-off, scan shift, four-state reset and the proofs of the surviving mutants |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/flow/` |
| `make cts`, `make route`, `make final` | clock tree, routing with decap, fill, the final DEF and the GDS |
| `make signoff` | the layout to GDS, the project's own checks and the whole sign-off |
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
