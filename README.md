# Tavira-TR

Tavira-TR is the timing-recovery and frequency-domain equalizer block of a
VDSL2 receiver for one line of up to 2,048 tones. It resamples the AFE's
14-bit samples with a cubic Farrow interpolator driven by an NCO, equalizes
each FFT tone with one complex coefficient adapted by decision-directed LMS,
estimates the sampling-clock drift from the phase change of the coefficient
updates, and closes a second-order loop back to the NCO. It is one flat
level, `tavira_tr`, of about 43,000 cells and eight SRAM macros in sky130hd
at an 80 MHz core clock, on a die of 3,072.80 x 1,920.32 um.

![Routed layout R13 with its signal wires hidden](runs/tavira_tr_routed.png)

*Layout R13, drawn by `make picture-routed` from the final DEF: the SRAM
macros, logic cells and decap, the met4 and met5 supply straps, the signal
and supply pins on each edge, and the keep-out in the north-east corner.*

## Release 1.1

**Release 1.1** is commit 5c7f763, layout R13. Against release 1.0 it
changes the Farrow resampler alone: six taps in place of four, with branch
coefficients designed for the worst interpolation error over 0 to 0.3 fs
and rounded to s12.10 (*Tavira-TR specification*, section Farrow
resampler). Ports, clocks, modes, memories, outline, floorplan, power grid
and the flow's stages are those of release 1.0, and the flow now also
repairs the slew of the `scan_mode` tree. `make signoff
SIGNOFF_FLAGS=--release` in a clean clone of that commit (run W9) built the
layout from the RTL and gave **SIGNOFF PASS** with the release bars (30
checks passed, 4 with nothing to judge), with every project check passing
beside it: read-data capture clock, floorplan and keep-out on the final
DEF, scan shift, four-state reset, RC correlation and stage margins (11
passed, 0 failed). The hand-off views were built and checked in the same
clone. The figures below are W9's, and equal those of run W8, which
recorded `runs/signoff.csv` from the same layout. Run W10 repeated W9 on
a machine with an empty build cache and gave SIGNOFF PASS again, with every
figure the same, in 66 min 37 s. `runs/release_1_1.rst` is
the release record, `runs/release_1_1_layouts.rst` records the layouts of
release 1.1, and `runs/README.rst` has the table of every run. Later
commits change no input of the layout: they add records, documents, a
model refactor that leaves every figure the same, and the proof of a
surviving mutant with its place in `make ci`.

| Worst interpolation error (dB) | fs/32 | fs/16 | fs/8 | fs/4 | 3fs/8 |
|---|---|---|---|---|---|
| Release 1.0, four taps | -46.9 | -54.9 | -37.0 | -17.1 | -6.4 |
| Release 1.1, six taps | -88.7 | -65.2 | -43.1 | -33.2 | -12.5 |

On the model's DMT line at +10 and -20 ppm the worst tone's error after
equalization falls from -42.7 and -43.5 dB to -52.2 and -52.9 dB.

**Release 1.0** is commit 30bf9e7, layout R9, with four taps. You rebuild
it with `git checkout 30bf9e7` and `make signoff`, and its release run W6 is
recorded in `runs/release.rst`.

**Closed:** the six-tap resampler with its coefficient design, the whole
sign-off with the release bars on R13 and every project check, the RC table
held on R13 under the 2% rule, and the hand-off views of R13 with their
check. **Open:** nothing
stands in `signoff/pending`. The known limitations are listed below.

| Target | Limit | Measured (R13, release run W9) |
|---|---|---|
| Core clock, setup at ss_100C_1v60, extracted, 5% derates | 12.5 ns | +0.331 ns slack |
| Hold at ff_n40C_1v95, both modes | 0 ns | +0.094 ns slack |
| Scan shift mode (20 MHz), setup | 50 ns | +7.73 ns slack |
| Port budgets (AFE 26 ns, FFT 5 ns, demapper 6.25 ns, scan 5 ns; 10 ns in shift), `buf_4` drivers, 20 fF loads | met in every mode and corner | slack and electrical checks pass |
| Input FIFO pointers and asynchronous resets | 12.5 ns | constrained check passes |
| Static IR drop per rail, from the met5 pins | 1.5% (the block's share of 3%) | 0.87% VDD, 0.98% VSS |
| DRC, LVS, antennas, router | clean | 0 markers, clean, clean, 0 |
| Signal layers | met1 to met4, met5 for supply | routing check passes |
| Port registers from mean clock arrival | 500 ps | 204 ps |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 122 ps |
| SRAM read-data capture clock no later than `clk1`, with derates | 0 ns | 0.66 ns early (slow), 0.25 ns early (fast) |
| RC correlation, 500 worst endpoints | 0.5 ns worst, 0.125 ns median | 0.150 ns, 0.036 ns |
| Stage margins (1.0, 0.5, 0.3, 0.2 ns) | routed WNS above each stage's less its margin | pass at every stage |
| Symbol time, 2,048 tones (`symbol_cycles`) | 2,100 cycles | 2,056 |
| Resampler throughput (`resample_cycles`) | 4,140 cycles | 4,096 |
| Tone in to equalized tone out | 9 cycles | 8 (bench assertion) |
| Last tone to new delay in effect | 36 cycles | 33 (bench assertion on ready) |
| Outline, fixed at RTL freeze | 5,900,760 um2, 1.6:1, 45% starting utilization | 3,072.80 x 1,920.32 um (5,900,759 um2) |
| Scan chains | 700 flops, domains apart | 11 chains: 273 `afe_clk` flops, ten of 538 or 539 `core_clk` flops |
| Mutants, coverage | 85% and 70%; 90% | 100% and 100%; 96.3% of lines, 92.3% of branches |
| Cells | 74,000 ceiling | 42,914 after synthesis (release 1.0: 43,296), 42,193 logic cells |

## Known limitations

* Every figure through an SRAM macro, the power (109.1 mW on the workload
  run, 74.7 mW of it in the macros) and the static drop are estimates: the
  SRAMs have typical-only Liberty views, which sign-off derates by 10%, and
  their power is the specification's 6 mW and 3 mW per macro.
* Density and metal fill are not checked at block level. No metal fill is
  added, so the density rules are left to the chip.
* The equivalence of the routed netlist with the RTL rests 1,146 of its
  17,447 compare points on 20,000 random cycles, not on a proof.
* The six-tap interpolator's error rises to -33.2 dB at fs/4 and -12.5 dB
  at 3fs/8, and above 0.3 fs no six-tap cubic design keeps the lower band's
  figures (*Tavira-TR specification*, section Farrow resampler). The
  model's line test measures tones up to fs/8 only.
* The slope estimator came out at about 16,900 cells against 5,500 planned,
  which puts the block at 42,914 cells against the 37,000 estimate.
* The clock reaches the `core_clk` registers 3.50 ns after the pin at
  ss_100C_1v60 (1.31 ns at ff_n40C_1v95), 0.30 ns later than in release
  1.0, because the tree builder made R13's tree deeper; a wider skew bound
  made it deeper still (layout R12). Inputs need up to 1.15 ns of hold at
  the pin at the fast corner unless the chip's tree gives the block's clock
  pin that latency (*Tavira-TR integration*, section Clocks).
* The clock skew (396 ps) and the port registers' distance from the mean
  arrival (204 ps) are larger than release 1.0's 251 ps and 66 ps, inside
  sign-off's limits.
* The decap's effect on the droop within a cycle rests on a charge estimate
  (5.5 nF); sign-off analyses static drop only.
* A mutant draw other than sign-off's own (`--seed 2`, run M2) leaves one
  survivor of 30, on the status unit's low-weight flag, which no test
  catches. Run F1 proved that it can't be seen at the ports, on the RTL in
  functional mode after one reset, with the SRAMs' read data and the tone
  pipeline's head and skid words and indexes left free and the clock gates
  taken as enables; mid-run resets and the netlist are not covered by that
  proof (`tests/README.rst`).
* The RC table was fitted on trial layout R7 and is held on R13, where a
  refit moves its factor by 0.8%, inside the 2% for which it is kept.
* The six merge commits of release 1.0's history keep their default
  messages, which name the folder of a side branch. New messages would give
  every later commit new names, release 1.0's 30bf9e7 and release 1.1's
  5c7f763 among them; `runs/README.rst` says what each merge brought in.

## Using it

You need the sky130A PDK (`PDK_ROOT`), OpenROAD-flow-scripts (`FLOW_HOME`),
KLayout, the tools listed in [tools/README.rst](tools/README.rst), Python 3
with NumPy, SciPy and pytest, Verilator, Yosys with SymbiYosys, and the sign-off command `signoff`, which
judges every target above. How each tool serves each step is given in
[tools/README.rst](tools/README.rst).

| Command | What it does |
|---|---|
| `make ci` | the test command: model tests, the sign-off checks of design, bench, coverage and mutants, the flow through placement with its checks, the equivalence proof of the placed netlist, the early sign-off, scan shift, four-state reset and the unit proofs of the surviving mutant |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/flow/` |
| `make cts`, `make route`, `make final` | clock tree, routing with decap, fill, the final DEF and the GDS |
| `make signoff` | the layout to GDS, the project's own checks and the whole sign-off |
| `make handoff`, `make handoff-fault` | the views for chip integration with their check, and the check on five bad views |
| `make rc-fit`, `make rc-correlation`, `make stage-margins`, `make worst-paths` | the RC table's fit, its checks and the worst setup paths on the sign-off extraction |
| `make timing`, `make picture`, `make picture-routed` | placed timing report, layout pictures |
| `make mutant-proof`, `make mutant-proof-units` | the proof that the status unit's surviving mutant can't be seen at the ports, with its bad cases (up to an hour), and the same without its block-level job (under 3 minutes, in `make ci`) |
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
