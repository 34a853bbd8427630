# Tavira-TR

Tavira-TR is the timing-recovery and frequency-domain equalizer block of a
VDSL2 receiver for one line of up to 2,048 tones. It resamples the AFE's
14-bit samples with a cubic Farrow interpolator driven by an NCO, equalizes
each FFT tone with one complex coefficient adapted by decision-directed LMS,
estimates the sampling-clock drift from the phase change of the coefficient
updates, and closes a second-order loop back to the NCO. It is one flat
level, `tavira_tr`, of about 39,000 cells and eight SRAM macros in sky130hd
at an 80 MHz core clock, with a 90 MHz speed grade on the same layout, on a
die of 3,072.80 x 1,920.32 um. A compact derivative, `tavira_tr_compact`,
lays the same netlist out on 2,099.90 x 2,099.84 um for the two-line chip
and is signed off at 80 MHz.

![Routed layout R22 with its signal wires hidden](runs/tavira_tr_routed.png)

*Layout R22, drawn by `make picture-routed` from the final DEF: the SRAM
macros, logic cells and decap, the 44 clusters of spare cells, the met4 and
met5 supply straps, the signal and supply pins on each edge, and the
keep-out in the north-east corner. `runs/tavira_tr_clock.png`, drawn by
`make picture-clock`, shows its `core_clk` tree by level.*

## Release 1.7

**Release 1.7** is commit 101672d, layouts R22 and C8. They are release
1.6's R20 and C6 built again from their
placements with hold repair on the platform's hold-fix list (*Tavira-TR
platform set-up*, section Hold cells). After the clock tree and on the
global routes, setup is repaired with the whole don't-use list barred, and
hold with `buf_1`, `clkdlybuf4s50_1` and `dlygate4sd3_1` alone
(`platform/hold_repair.tcl`). Before, the flow repaired hold with both delay
cells barred and any other buffer free, so R20's hold buffers were mostly
`clkbuf_1`, `clkbuf_2` and `buf_2`. The new sign-off step
`make hold-repair-check` reads the flow's logs and fails on a hold repair
with a listed cell barred or another buffer added, and on a setup repair
with a delay cell free. It failed on the flow before the change and on
seven bad logs. Function, netlist, outline, macros, pins, grid and
placement are release 1.6's. The run record *Hold repair with the hold-fix
list* (`runs/hold_repair.rst`) gives the runs, the comparison and what
went unchecked.

![Routed layout C8 of the compact derivative](runs/tavira_tr_compact_routed.png)

*Layout C8, drawn by `make VARIANT=compact picture-routed`. Its clock tree
is in `runs/tavira_tr_compact_clock.png` and its global-route congestion in
`runs/tavira_tr_compact_congestion.png`.*

Run W27, `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
7ac2c66 with the locked files beside it, built R22 and C8 at their recorded
hashes and gave **SIGNOFF PASS** for `tavira_tr`, `tavira_tr_90` and
`tavira_tr_compact` (29 passed, 5 with nothing to judge, each), with 14 of
14 and 13 of 13 project steps, `hold-repair-check` among them, in 71 min.
`signoff lock` passed in the same clone, and both layouts' hand-off checks
gave 0 failed. The figures below are W27's, and `runs/signoff.csv` holds
them. CI passed 17 of 17 steps on 7ac2c66 in 11 min 10 s. Run W28,
`make signoff SIGNOFF_FLAGS=--release` in a clean clone of 101672d, which
adds W27's records, built both layouts at their recorded hashes and gave
**SIGNOFF PASS** with the release bars for all three configurations (30
passed and 4 with nothing to judge, each), with 14 of 14 and 13 of 13
project steps, in 61 min. `signoff lock` and both hand-off checks passed in
the same clone, and every figure of its reports equals W27's but the RTL
simulation's run time. You rebuild release 1.7 with `git checkout 101672d`
and `make signoff`.

| Target | Limit | R22 at 80 MHz (W27) | R22 at 90 MHz (W27) | C8, compact (W27) |
|---|---|---|---|---|
| Die | 5,900,760 um2 / at most 2,100 um a side and 4,410,000 um2 | 3,072.80 x 1,920.32 um | the same | 2,099.90 x 2,099.84 um (4,409,454 um2) |
| Setup at ss_100C_1v60, extracted, 5% derates | 0 ns | +1.913 ns (R20: +1.848) | +0.948 ns (R20: +0.921) | +1.384 ns (C6: +1.308) |
| Hold at ff_n40C_1v95, both modes | 0 ns | +0.094 ns (R20: +0.096) | +0.094 ns | +0.096 ns (C6: +0.091) |
| Scan shift setup, ss | 0 ns | +8.07 ns | +6.68 ns | +5.04 ns |
| Workload power | 82 mW / 88 mW | 78.18 mW | 79.32 mW | 79.14 mW |
| Skew of `core_clk` at ss | 0.30 ns (goal) | 0.258 ns | the same tree | **0.318 ns** (C6: 0.286 ns) |
| Port registers from the mean arrival | 500 ps | 128 ps | 128 ps | 183 ps |
| Clock-pin slew at tt | 150 ps | 109 ps | 109 ps | 107 ps |
| `core_clk` / `afe_clk` mean arrival, ss | reported (goal 2.8 ns for `core_clk`) | 3.07 / 2.37 ns | the same | 3.33 / 1.32 ns |
| Input hold needed in the ff view, `core_clk` | reported (goal 0.9 ns) | 1.063 ns | the same views | 1.097 ns |
| Static drop, worst rail | 1.5% | 0.68% | 0.69% | 0.40% |
| RC correlation, worst / median | 4% and 1% of the period | judged at 90 MHz | 0.149 / 0.033 ns | 0.166 / 0.029 ns |
| DRC, LVS, antennas, router | clean | 0 markers, clean, clean, 0 | the same GDS | 0 markers, clean, clean, 0 |
| Symbol and resample cycles | 2,100 and 4,140 | 2,056 and 4,096 | the same | 2,056 and 4,096 |
| Utilization, placed cells, wire | reported | 46.41%, 63,731, 2,518,787 um | the same | 61.21%, 55,814, 2,675,843 um |
| Cells named as hold buffers, of them on the hold-fix list | reported | 148, 145 (R20: 215, 17) | the same | 150, 145 (C6: 238, 19) |

**Closed:** hold repair on the hold-fix list at both repairs of the flow,
for both layouts, with its check; sign-off of R22 at both grades and of C8,
with the release bars.
**Open:** C8's `core_clk` skew, 0.318 ns against the goal of 0.30 ns
(C6: 0.286 ns); the `core_clk` arrival and the input hold over the
project's goals on both layouts; the estimator's cell targets (each a row of
`signoff/pending`). Known limitations are listed below.

## Release 1.6

**Release 1.6** adds the compact derivative, `tavira_tr_compact`: the
80 MHz grade's netlist in the two-line chip's slot of at most 2,100 um on
each side, as layout C6, beside release 1.5's layout R20, which is
unchanged and still rebuilds at its recorded hash. Both start from the one
synthesized netlist, and `make VARIANT=compact` runs the same scripts with
the derivative's settings (`flow/compact.mk`). The release commit and its
release run are given in `runs/release_1_6.rst`, with the plan in short,
the trials C0 to C5, the comparison of C6 with R20, the ten worst paths,
the link lengths and what failed or went unchecked.

The pictures in `runs/` now show R22 and C8, which replace R20 and C6
(above).

| Target | Limit | R20 at 80 MHz (W22) | C6, compact (W23) |
|---|---|---|---|
| Die | 5,900,760 um2 / at most 2,100 um a side and 4,410,000 um2 | 3,072.80 x 1,920.32 um | 2,099.90 x 2,099.84 um (4,409,454 um2) |
| Setup at ss_100C_1v60, 12.5 ns, extracted, 5% derates | 0 ns | +1.848 ns | +1.308 ns |
| Hold at ff_n40C_1v95, both modes | 0 ns | +0.096 ns | +0.091 ns |
| Scan shift setup, ss | 0 ns | +7.43 ns | +6.58 ns |
| Workload power | 82 mW | 78.22 mW | 79.11 mW |
| Skew of `core_clk` at ss | 0.30 ns | 0.245 ns | 0.286 ns |
| Port registers from the mean arrival | 500 ps | 127 ps | 151 ps |
| Clock-pin slew at tt | 150 ps | 108 ps | 108 ps |
| `core_clk` / `afe_clk` mean arrival, ss | reported (goal 2.8 ns for `core_clk`) | 3.07 / 2.37 ns | 3.33 / 1.32 ns |
| Input hold needed in the ff view | reported (goal 0.9 ns) | 1.062 ns | 1.100 ns |
| Static drop, worst rail | 1.5% | 0.68% | 0.40% |
| RC correlation at 12.5 ns, worst / median | 0.5 / 0.125 ns | judged at 90 MHz | 0.168 / 0.035 ns |
| DRC, LVS, antennas, router | clean | clean | 0 markers, clean, clean, 0 |
| Symbol and resample cycles | 2,100 and 4,140 | 2,056 and 4,096 | 2,056 and 4,096 |
| Utilization, placed cells, wire | reported | 46.40%, 62,124, 2,500,966 um | 61.18%, 55,895, 2,674,607 um |

Run W23, `make VARIANT=compact signoff-steps SIGNOFF_FLAGS=--record` on
C6, gave **SIGNOFF PASS** for `tavira_tr_compact` (29 passed, 5 with
nothing to judge) and passed its 12 project steps, and wrote its figures
into `runs/signoff.csv`. `make VARIANT=compact handoff` gave 0 failed and
its twenty bad views all failed. Run W24, `make signoff SIGNOFF_FLAGS=--release` in a clean clone of 35f99a8 with the locked files beside it, built R20 and C6 at their recorded hashes and gave **SIGNOFF PASS** with the release bars for `tavira_tr`, `tavira_tr_90` and `tavira_tr_compact` (30 passed and 4 with nothing to judge, each), with 13 of 13 and 12 of 12 project steps, in 2 h 10 min; `signoff lock` and both layouts' hand-off checks passed in the same clone. Run W25 repeated it in a clean clone of 4b6c078, which carries the mended coefficient generator, with the same results and figures, and release 1.6 is that commit. CI, which failed at 35f99a8 on the generator's check, passed 17 of 17 steps on 7a4a4b2 and on 804fa73, the commits before and after it. The hand-off SDC views of every layout
now name the reference pins of their port budgets and read into a timer
without sign-off's SDC helper, and the check no longer needs tkinter.

**Open:** the `core_clk` arrival and the input hold stay over the project's
goals on both layouts (`signoff/pending`); the estimator's cell targets, as
before. The coefficient generator's check, which failed on this machine at
35f99a8 (the solver chose another of several equally good tables), passes
from 7a4a4b2 on with the package unchanged (see the release record), and CI
on 7a4a4b2 passed 17 of 17 steps in 13 min 34 s.

You rebuild the releases with `git checkout COMMIT` and `make signoff`:
1.7 is 101672d (R22 and C8), 1.6 is 4b6c078 (R20 and C6), 1.5 is 54967e3 (R20, both grades), 1.4 is 897a323 (R19), 1.3 is 8ccb655
(R17), 1.2 is 19864b8 (R15), 1.1 is 5c7f763 (R13) and 1.0 is 30bf9e7 (R9).
From release 1.6 on, `make signoff` builds the base and the compact layout
(R20 and C6 at release 1.6, R22 and C8 from 7ac2c66 on) and signs both off,
and `make VARIANT=compact TARGET` runs any flow target on the derivative.

## Release 1.5

**Release 1.5** is commit 54967e3, layout R20. It adds a 90 MHz speed
grade to the 80 MHz one, with the function, ports, outline, macros and pins
of release 1.4, and the block bench passes its twelve cases unchanged on
it. One layout serves both grades, and each grade has its own sign-off
configuration and its own constraints views:

| Grade | Configuration | `core_clk` | FFT link | Demapper link | Scan ports in `func` | Verdict on R20 |
|---|---|---|---|---|---|---|
| 80 MHz | `signoff/tavira_tr.toml` | 12.5 ns | 5.0 ns | 6.25 ns | 5.0 ns (chain 0: 22.64 ns) | **SIGNOFF PASS** (runs W21 and W22) |
| 90 MHz | `signoff/tavira_tr_90.toml` | 11.111 ns | 4.444 ns | 5.556 ns | 4.444 ns (chain 0: 22.64 ns) | **SIGNOFF PASS** (runs W21 and W22) |

* The constraints take the core period as their one parameter
  (`CORE_PERIOD`), and every core budget is a share of it (*Tavira-TR
  specification*, section Speed grades). Each grade's configuration gives
  the period to both modes.
* R20 is built at 11.111 ns. Synthesis builds for 12.5 ns, as in release
  1.4, and repair in the layout closes the faster period. Clock gates are
  copied only over 800 um or 400 registers, so that more critical paths
  start and end below one copy of a gate.
* `make signoff` builds R20 once and runs the whole sign-off at both
  grades. The hand-off views carry both grades' SDC with the period written
  in, and one set of timing models, which are the same for both grades.

The plan, the trials T0 to T8 and the short sign-off runs Z1 to Z4 that
chose this layout are in *Tavira-TR implementation*, section Speed grade.
No RTL change was needed: every trial met 11.111 ns at the global route
with 0.69 ns or more in hand. R20 carries the spare-cell pool (660 cells
in 44 clusters, `runs/spare_cells.rst`) and its DEF hash stands in
`runs/base_layout.sha256`. The metal-only ECO stage (`make eco`) and its
check stay for the next change of function; they were not run on R20,
which needs no ECO, and no violation was left for an ECO to fix.

Run W21, `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
d2e7bb0, built R20 and gave **SIGNOFF PASS** at both grades, passed every
project step and wrote both grades' figures into `runs/signoff.csv`. Run W22, `make signoff SIGNOFF_FLAGS=--release` in a clean clone of
54967e3, built R20 from the committed files at its recorded hash and gave
**SIGNOFF PASS** with the release bars at both grades (29 passed and 5 with
nothing to judge, each), with 13 of 13 project steps, in 1 h 45 min; every
figure of its reports equals W21's. Its clone had no locked files beside
it, so sign-off's lock check had nothing to compare there; with them put
beside it afterwards, `signoff lock` passed. In the same clone `make
handoff` gave 0 failed and `make handoff-fault` failed on all 16 bad
views. CI passed 16 of 16 steps on 54967e3 in 11 min 48 s.
`runs/release_1_5.rst` is the release record, with the trials, the ten
worst paths of R19 and R20 at 11.111 ns and what failed or stayed open.
The figures below are W21's, which W22 gave again. You rebuild release 1.5
with `git checkout 54967e3` and `make signoff`.

| Figure | R19 (release 1.4, W19) | R20 at 80 MHz (W21) | R20 at 90 MHz (W21) |
|---|---|---|---|
| Setup slack at ss_100C_1v60 | +0.883 ns at 12.5 ns (-0.506 ns at 11.111 ns) | +1.848 ns | +0.921 ns |
| Hold slack at ff_n40C_1v95 | +0.099 ns | +0.096 ns | +0.096 ns |
| Setup slack in shift, ss | +5.24 ns | +7.43 ns | +6.04 ns |
| `core_clk` mean arrival at the registers, ss / tt / ff | 3.56 / 2.00 / 1.34 ns | 3.06 / 1.72 / 1.15 ns | the same |
| `afe_clk` mean arrival, ss | 1.79 ns | 2.37 ns | the same |
| Skew of `core_clk`, ss (spread of the registers' arrivals) | 0.285 ns | 0.245 ns | the same |
| Port registers from the mean arrival, ss | 0.115 ns | 0.127 ns | the same |
| Workload power | 77.94 mW | 78.22 mW | 79.36 mW |
| of it in the macros (Liberty, and the specification's 42 mW) | 49.13 mW (7.13 + 42) | 49.13 mW (7.13 + 42) | 49.23 mW (7.23 + 42) |
| of it in the clock tree | 7.78 mW | 7.21 mW | 7.70 mW |
| of it in the registers, the logic and leakage | 9.29, 11.74 and 0.13 mW | 9.26, 12.61 and 0.13 mW | 9.64, 12.79 and 0.13 mW |
| Cells after synthesis, logic cells, placed cells | 38,708, 38,178, 54,763 | 38,708, 38,178, 62,124 | the same |
| Clock buffers and gates, hold buffers | 611 and 95, 436 | 653 and 82, 215 | the same |
| Utilization, wire | 45.96%, 2,436,135 um | 46.40%, 2,500,966 um | the same |
| Static drop, worst rail | 0.68% | 0.68% | 0.69% |

**Closed:** the 90 MHz speed grade on the layout of the 80 MHz grade, with
both grades' constraints from one set of files, both signed off on R20
with `--record` (run W21) and with the release bars (run W22); the hand-off views of both grades with their
check and bad views; CI's early sign-off of both grades; the clock tree
power goal of release 1.4 (7.21 mW at 80 MHz against 7.5 mW). **Open:**
the mean `core_clk` arrival (3.06 ns against release 1.4's goal of 2.8 ns),
the hold that the inputs need at the fast corner (see `signoff/pending`),
and the two cell targets of the estimator, which stand in `signoff/pending`
as the project's own rows, outside sign-off's checks. The known
limitations are listed below.

| Target | Limit, 80 MHz / 90 MHz | Measured on R20 at 80 MHz (W21) | Measured on R20 at 90 MHz (W21) |
|---|---|---|---|
| Core clock, setup at ss_100C_1v60, extracted, 5% derates | 12.5 ns / 11.111 ns | +1.848 ns slack | +0.921 ns slack (R19: -0.506 ns) |
| Hold at ff_n40C_1v95, both modes | 0 ns | +0.096 ns slack | +0.096 ns slack |
| Scan shift mode (20 MHz), setup | 50 ns | +7.43 ns slack | +6.04 ns slack |
| Port budgets (AFE 26 ns; FFT, core scan 40% and demapper 50% of the period; chain 0 40% of the AFE period; 10 ns in shift), `buf_4` drivers, 20 fF loads | met in every mode and corner | slack and electrical checks pass | slack and electrical checks pass |
| Input FIFO pointers and asynchronous resets | one core period, 12.5 / 11.111 ns | constrained check passes | constrained check passes |
| Static IR drop per rail, from the met5 pins | 1.5% (the block's share of 3%) | 0.62% VDD, 0.68% VSS (12.3 mV) | 0.63% VDD, 0.69% VSS (12.4 mV) |
| DRC, LVS, antennas, router | clean | 0 markers, clean, clean, 0 | the same GDS: 0, clean, clean |
| Signal layers | met1 to met4, met5 for supply | routing check passes | routing check passes |
| Skew of `core_clk` at ss, spread of the registers' arrivals | 0.30 ns (release goal) | 0.245 ns | the same tree |
| Port registers from mean clock arrival | 500 ps | 127 ps | 127 ps |
| Clock-pin slew at tt_025C_1v80 | 150 ps | 108 ps | 108 ps |
| SRAM read-data capture clock no later than `clk1`, with derates | 0 ns | 1.04 ns early (slow), 0.38 ns early (fast) | layout check, grade-free |
| RC correlation, 500 worst endpoints | 4% and 1% of 11.111 ns: 0.444 ns worst, 0.111 ns median | judged at 90 MHz | 0.157 ns, 0.032 ns |
| Stage margins (1.0, 0.5, 0.3, 0.2 ns) | routed WNS above each stage's less its margin | judged at 90 MHz | pass at every stage |
| Symbol time, 2,048 tones (`symbol_cycles`) | 2,100 cycles | 2,056 | 2,056 |
| Resampler throughput (`resample_cycles`) | 4,140 cycles | 4,096 | 4,096 |
| Tone in to equalized tone out | 9 cycles | 8 (bench assertion) | 8 |
| Last tone to new delay in effect | 36 cycles | 35 (bench assertion on ready) | 35 |
| Outline, fixed at RTL freeze | 5,900,760 um2, 1.6:1 | 3,072.80 x 1,920.32 um (5,900,759 um2) | the same |
| Utilization | 48% (release goal) | 46.40% | the same |
| Scan chains | 700 flops, domains apart | 11 chains: 273 `afe_clk` flops, ten of 515 or 516 `core_clk` flops | the same |
| Mutants, coverage | 85% and 70%; 90% | 90.0% and 95.0%; 96.5% of lines, 93.0% of branches | the same draw and result |
| Cells | 74,000 ceiling | 38,708 after synthesis (R19: 38,708), 38,178 logic cells, 62,124 placed, and 660 spares | the same |
| Workload power | 82 mW / 88 mW (release goals) | 78.22 mW | 79.36 mW |
| Hold buffers | reported | 215 (R19: 436) | the same |

## Earlier releases

### Release 1.4

**Release 1.4** is commit 897a323, layout R19. Its function is that of
release 1.3, and the
block bench passes its twelve cases unchanged on it. It is a power and
clock-latency release on a new base layout, built from the RTL as it
stands, with every signal pin where release 1.3 has it:

* Each SRAM port's clock passes through a scan-capable clock gate enabled
  by the port's select, so an idle port takes no clock edge, and the read
  clock's delay chain behind each macro is quiet between reads (*Tavira-TR
  design review*, rows D1 and D2).
* The loop filter's and the status unit's held registers, which load
  about twice in a symbol, stand behind a gate each (row D3).
* Before the tree is built, every clock gate whose registers spread over
  more than 500 um or number more than 250 is copied once for each group
  of its registers, and every gate stands at its registers' centre. The
  pipeline gate's 1,525 registers now hang below seven gates, the gate and
  six copies. After the tree, each leaf more than 0.22 ns ahead of the
  latest gets a buffer ahead of it.
* Repair after the tree and on the global routes keeps 0.6 ns of setup
  slack in hand, since paths between two copies of one gate share less of
  the tree.
* Every signal pin is created with R17's shape and fixed before placement
  (row D4), and the floorplan check holds every layout to those pins.

The plan, the trials V0 to V17 and the short sign-off runs Y1 to Y6 that
chose this layout are in *Tavira-TR implementation*, section Clock tree.
Layout R18, the first base of this release, passed the whole sign-off
(run W18) but had let the pin placer move 135 of the 160 signal pins, so
it was not released. R19 carries the spare-cell pool (615 cells in 41
clusters, `runs/spare_cells.rst`) and its DEF hash stands in
`runs/base_layout.sha256`. The metal-only ECO stage (`make eco`) and its
check stay for the next change of function; they were not run on R19,
which needs no ECO.

Run W19, `make signoff SIGNOFF_FLAGS=--record` in a clean clone of
aae74da, built R19 and gave **SIGNOFF PASS**, passed every project step and
wrote `runs/signoff.csv`. Run W20, `make signoff SIGNOFF_FLAGS=--release`
in a clean clone of 897a323 with 8 threads and an empty home folder, built
R19 from the committed files, its DEF at the recorded hash, and gave
**SIGNOFF PASS** with the release bars (30 checks passed, 4 with nothing to
judge, the lock check and the record's 17 items among the passed), with
every project step passing (12 of 12), in 51 min 51 s. Every figure of its
report equals W19's. In the same clone `make handoff` gave 0 failed, and
`make handoff-fault` failed on all six bad views. `runs/release_1_4.rst` is
the release record. The figures below are W19's.

| Figure | R17 (release 1.3, W17) | R19 (release 1.4, W19) |
|---|---|---|
| `core_clk` mean arrival at the registers, ss / tt / ff | 3.65 / 2.04 / 1.36 ns | 3.56 / 2.00 / 1.34 ns |
| `afe_clk` mean arrival, ss | 2.05 ns | 1.79 ns |
| Skew of `core_clk`, ss (spread of the registers' arrivals) | 0.237 ns | 0.285 ns |
| Port registers from the mean arrival | 0.152 ns | 0.115 ns |
| Clock-pin slew at tt | 112 ps | 111 ps |
| Registers below the pin (flow estimate) | 9 to 11 cells | 8 to 10 cells |
| Clock buffers and gates, hold buffers | 670 and 54, 409 | 611 and 95, 436 |
| Hold that a `core_clk` input needs, ff view | 1.15 ns | 1.13 ns |
| `dm_valid` clock-to-output at 20 fF, ss | 5.26 ns | 5.53 ns |
| Setup slack at ss_100C_1v60 | +0.629 ns | +0.883 ns |
| Hold slack at ff_n40C_1v95 | +0.115 ns | +0.099 ns |
| Workload power | 107.79 mW | 77.94 mW |
| of it in the macros (Liberty, and the specification's 42 mW) | 74.66 mW (32.66 + 42) | 49.13 mW (7.13 + 42) |
| of it in the clock tree | 8.915 mW | 7.78 mW |
| of it in the logic besides the tree | 24.21 mW | 21.03 mW |
| Leakage | 0.1261 mW | 0.1261 mW |
| Cells after synthesis | 38,546 | 38,708 |
| Utilization, wire | 45.81%, 2,403,716 um | 45.96%, 2,436,135 um |
| Static drop, worst rail | 0.98% | 0.68% |

**Goals of this release, against R17.** Met: workload power at most
92 mW (77.94 mW), setup at ss of at least +0.629 ns (+0.883 ns), hold at
least 0 in both modes, skew at most 0.30 ns (0.285 ns), the port registers
within 0.5 ns of the mean, shift, port budgets, drop, RC correlation, DRC,
LVS and antennas, the outline, macros, pins, grid and keep-out of release
1.3, and the cell ceiling. Missed, each after three different attempts,
and listed in `signoff/pending` as the project's own rows:

* the mean `core_clk` arrival of at most 2.8 ns at ss: 3.56 ns. The tree
  builder joins the top of the tree in twos and starts every gated net
  with a buffer of its own, so each register sits 8 to 10 cells below the
  pin at 0.3 to 0.55 ns a cell. The same settings gave 3.25 ns on R18,
  whose placement followed its own pins: the builder's tree varies by
  0.3 ns from one placement to the next;
* the clock tree power of at most 7.5 mW: 7.78 mW. Gating the read-data
  capture flops gave 7.73 mW on a trial layout but deepened the tree to
  3.71 ns, so it was not kept;
* the hold that a `core_clk` input needs in the ff view, at most 0.9 ns:
  1.13 ns. It follows the clock's arrival at the input registers, 1.34 ns
  at that corner.

You rebuild release 1.4 (layout R19, 80 MHz only) with `git checkout 897a323` and `make signoff`.

**Release 1.3** is commit 8ccb655, layouts R16 and R17. R16 rebuilt
release 1.2's RTL with a pool of 690 spare cells, and R17, its metal-only
ECO from five of them, added bit 8 of word 3 of the status packet, "rate
clipped" (*Tavira-TR specification*, section Loop filter, Rate clipped).
You rebuild it with `git checkout 8ccb655` and `make signoff`, which needs
the project's history, since that commit's Makefile writes release 1.2's
RTL from commit 19864b8 to build R16. Its release run W17 is recorded in
`runs/release_1_3.rst`.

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

## Known limitations

* Every figure through an SRAM macro, the power (78.2 mW on the workload
  run at 80 MHz and 79.3 mW at 90 MHz on R22, 49.1 and 49.2 mW of it in
  the macros) and the static drop are estimates: the
  SRAMs have typical-only Liberty views, which sign-off derates by 10%.
  The macros' 49.1 mW is Liberty's 7.1 mW, the clock pins' energy of the
  edges that the port gates pass, plus the specification's 6 mW and 3 mW
  per macro, which sign-off adds on top (run B1). If the specification's
  figures are each macro's whole power, the macros are counted twice, and
  the power and the static drop are pessimistic by up to 7.1 mW of macro
  current.
* The macro port gates' saving, 25.5 mW on the workload, is the SRAM
  model's. The kit's Liberty charges the clock pins' energy on every edge
  whatever the select, and the macro's own circuit may already gate its
  clock inside when deselected, so the saving in silicon can be smaller
  (*Tavira-TR design review*, row D1).
* The slope estimator takes 14,660 cells against the target of 10,000 and
  the plan's 5,500, and its once-a-symbol solve 4,551 against 1,500, both
  listed in `signoff/pending`. Its per-tone parts alone take 10,109 cells at one
  tone a cycle and the specification's widths, and the solve's latency
  sets its multiplier (*Tavira-TR specification*, section Estimator size).
  The block comes to 38,708 cells against the 37,000 estimate, plus 660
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
* The clock reaches the `core_clk` registers 3.07 ns after the pin at
  ss_100C_1v60 on R22 (1.16 ns at ff_n40C_1v95; C8: 3.33 and 1.25 ns),
  against release 1.4's goal of 2.8 ns (`signoff/pending`). Inputs need hold at the pin at the
  fast corner unless the chip's tree gives the block's clock pin that
  latency (*Tavira-TR integration*, section Clocks). The `afe_clk`
  registers see their clock later than on R19, 2.37 ns against 1.79 ns at
  ss_100C_1v60, which no limit judges.
* C8 spreads the `core_clk` registers' arrivals over 0.318 ns at ss with
  the derates, against the goal of 0.30 ns (C6: 0.286 ns), and
  `signoff/pending` lists it. No attempt at it has been made.
* The setup repair on the global routes also pads hold that its own moves
  break, with any buffer but the list's delay cells: 1 buffer on R22 and 2
  on C8. `make hold-repair-check` counts these with the setup repair and
  does not see them.
* The 90 MHz grade is met by repair in the layout on a netlist that
  synthesis built for 12.5 ns. Repair at 11.111 ns left 62,124 placed cells
  against R19's 54,763 (7,361 more inverters, gates and buffers): the
  logic besides the tree and the registers takes 0.87 mW more of the
  workload's power at 80 MHz, and the shallower tree 0.57 mW less (runs
  W19 and W22).
* The speed grade's trials (T0 to T8) give the tree's power with each
  gate at its duty on run Z1's workload at 90 MHz, an estimate of the
  flow's timer.
* The tree trials' power figures are estimates of the flow's timer with
  each gate at its duty on run W17's workload, and gates that R17 lacks at
  the clock's full rate, so they read high for trials V10 to V12.
* The decap's effect on the droop within a cycle rests on a charge estimate
  (5.5 nF); sign-off analyses static drop only.
* The RTL is release 1.4's. In runs W21 and W22 sign-off's mutant draw at
  both grades left the same four survivors as run M7, each caught by the tests
  below. In run W27 it caught 27 of 30 and 19 of 20 again; which mutants
  survived there was not compared with M7.
* Sign-off's own mutant draw on the release 1.4 RTL (run M7) leaves four
  survivors of 50: the delta's overflow mask, which the estimator's unit
  bench catches (`make estimator-bench-fault`); two read ports selected in
  every cycle and one read gate always open, which the wrapper bench
  catches (`make macro-gate-bench-fault`); and coefficient reads for a tone
  that has not issued, which the macro select check catches (`make
  select-check-fault`). The draw with `--seed 2` (run M8) leaves one, a
  read port selected in every cycle, caught by the wrapper bench too. None
  of these changes an output of the block, so the block bench can't see
  them. The status unit's survivor of earlier draws is now caught by the
  cases, and the NCO's is proved unseen by `make mutant-proof`, on the RTL
  in functional mode, with the cuts and conditions that `tests/README.rst`
  lists. Scan mode and the netlist are not covered by the project's
  proofs.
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
* On R16 the spare clusters lay within 181 um of 99% of the logic cells,
  but the SRAM read-data capture flops and repair buffers beside the
  macros lay up to 880 um from the nearest cluster. R20 and R22 have 44
  clusters in place of 46, and their distances were not measured again.
* The RC table was fitted on trial layout R7 and is held on R15, where a
  refit moved its factors by 0.9 to 1.1%, inside the 2% for which it is
  kept. It was not refitted on R16 to R22; on R22 its RC correlation at
  11.111 ns read 0.149 ns worst and 0.033 ns median (run W27).
* The hand-off check holds each grade's `core_clk` port budgets to 40%,
  50% and 40% of the period written in its own code, and does not judge
  the shift mode's port budgets.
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
| `make ci` | the test command: model tests, the sign-off checks of design, bench, coverage and mutants, the estimator's unit bench with its changed copies, the flow through placement with its checks, the equivalence proof of the placed netlist, the early sign-off, scan shift, four-state reset, the proofs of the surviving mutants, the rate clipped scenarios one at a time, the ECO check on its bad copies of a small layout, the wrapper bench and the macro select check with their bad copies |
| `make synth`, `make floorplan`, `make place` | the flow stage by stage, into `build/flow/` |
| `make cts`, `make route`, `make final` | clock tree, routing with decap, fill, the final DEF and the GDS |
| `make eco` | a metal-only ECO of the base layout: the new RTL's synthesis, the plan, the rewiring of spare cells with incremental routing, and the ECO layout's DEF, netlist and GDS in `build/eco/` (not run on R19 to R22, whose RTL is the current one) |
| `make signoff` | the base layout R22 to GDS at 11.111 ns and the compact derivative C8 at 12.5 ns, then side by side the project's own checks and the whole sign-off of each: R22 at both grades, 80 MHz (`signoff-run`) and 90 MHz (`signoff-run-90`), one after the other, and C8 at 80 MHz (`LAYOUT=eco` signs off an ECO layout, with the ECO checks) |
| `make VARIANT=compact TARGET` | any flow, check or view target on the compact derivative, into `build/compact/`; `make ci-compact` is its flow through placement with its checks and early sign-off, and `make picture-congestion` draws a layout's global-route congestion |
| `make hold-repair-check` | the logs of the clock tree and global route steps: every hold repair with the hold-fix list free and no other buffer added, every setup repair with the list's delay cells barred, and the same check on seven bad logs |
| `make base-check`, `make eco-check`, `make eco-check-fault` | the base DEF against its recorded hash; the layers below `mcon` and the components of an ECO layout against the base; the ECO check on copies with a cell moved, a cell swapped and an li1 shape changed |
| `make spare-table`, `make picture-eco`, `make eco-paths` | the table of spare cells in `runs/`, the close-up picture of the ECO, and the setup and hold of its endpoints |
| `make clock-trial TRIAL=NAME TRIAL_SETTINGS=...`, `make clock-tree-report`, `make picture-clock` | a tree trial on the placed design in a layout variant of its own, with the tree report after the tree and the global route; the tree report of the final layout; the picture of its tree by level in `runs/` |
| `make trial-paths TRIAL=NAME`, `make grt-tree-report` | the worst setup paths of a trial's global route by unit, with cells, logic cells and wire (`TRIAL=base` for the base layout); the base layout's tree at global route |
| `make macro-gate-bench`, `make macro-gate-bench-fault` | the SRAM wrappers' clock gates against a model of the memory on three seeds, and the same bench on bad copies of the wrappers, each of which must fail |
| `make select-check`, `make select-check-fault` | the twelve cases with a checker that every macro read select comes with an issued tone, and the backpressure case on the RTL of sign-off's mutant 95, which must fail |
| `make clip-cases`, `make clip-cases-release`, `make cases-bench` | each rate clipped scenario alone through the block testbench, the same on release 1.2's RTL where each must fail, and the twelve cases in the simulator |
| `make handoff`, `make handoff-fault` | the views for chip integration, with both grades' SDC (the derivative's with `VARIANT=compact`), and their check; the check on nineteen bad views (twenty for the derivative) |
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
| `platform/` | the platform set-up generated from the installed kit, with the RC table's fit and the hold repair script |
| `flow/` | floorplan, power grid, placement, scan, clock tree, decap, GDS and hand-off scripts |
| `tools/` | everything specific to the synthesis, layout, simulation and equivalence tools |
| `signoff/` | the sign-off configuration, the locked limits and the open items |
| `runs/` | the table of runs, their records and the layout picture |
