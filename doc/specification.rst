Tavira-TR specification
=======================

Tavira-TR is the receive timing loop of one VDSL2 line of up to 2,048 tones.
It takes the AFE's 14-bit samples at 17.664 MS/s, resamples them with a cubic
Farrow interpolator whose fractional delay comes from an NCO, and sends them
to the FFT. It equalizes each FFT tone with one complex coefficient, adapts
the coefficients by decision-directed LMS, and estimates the sampling-clock
drift from the phase change of the coefficient updates. A second-order loop
turns the drift into the NCO's delay jump and rate, and the tones are
counter-rotated so that the coefficients stay matched after each jump.

The block is one flat level, ``tavira_tr``, in sky130hd at 80 MHz, with a
90 MHz speed grade (section Speed grades). Ports,
registers and packet fields are given in the interface description
(*Tavira-TR interface*). This document gives the arithmetic, the pipeline
and the physical plan. Every figure that a test needs is given here once.

Number formats
--------------

A signed value is written sN.F: N bits in two's complement, F of them
fraction bits. An unsigned one is uN.F. The operations below are exact on
integers:

``rnd(x, s)``
   ``(x + 2**(s-1)) >> s`` for s > 0, an arithmetic shift, so halves round
   up. ``rnd(x, 0)`` is x.

``sat(x, N)``
   x clamped to the range of sN, ``[-2**(N-1), 2**(N-1) - 1]``.

``x >>> s``
   arithmetic right shift (floor division by ``2**s``).

A complex product ``a * b`` is ``(ar*br - ai*bi, ar*bi + ai*br)`` in full
precision, and ``conj(b)`` negates the imaginary part. Rounding and
saturation act on each part separately.

.. list-table:: Formats
   :header-rows: 1

   * - Quantity
     - Format
     - Notes
   * - AFE sample ``afe_data``
     - s14.13
     -
   * - Resampled sample ``fft_smp_data``
     - s16.14
     - range of +-2 leaves room for interpolation overshoot
   * - FFT tone ``fft_tone_data``, each of I and Q
     - s16.15
     - I in bits 31:16, Q in bits 15:0
   * - Coefficient C, each of I and Q
     - s16.13
     - unity is 0x2000
   * - Rotation factor r, each part
     - s16.14
     -
   * - Equalized tone y, each part
     - s16.15
     - same packing as the FFT tone
   * - Phase of an update
     - s19, unit 2**-18 turn
     - reaches +-138,265, beyond half a turn, and is not wrapped
   * - Delay jump p, drift estimate delta
     - s32, unit 2**-32 sample
     -
   * - Rate f
     - s24, unit 2**-32 sample per sample
     - about +-1,953 ppm
   * - NCO phase mu
     - u32.32, fraction of a sample
     -
   * - Accumulated rotation theta
     - u32, unit 2**-32 turn per tone index
     - wraps

Clocks, resets and modes
------------------------

``core_clk`` (12.5 ns, or 11.111 ns in the 90 MHz grade) runs everything
but the AFE input register and the
write side of the input FIFO, which run on ``afe_clk`` (56.612 ns). The two
clocks are asynchronous. The input FIFO is the only data crossing, and the
reset handshake below is the only control crossing.

Each domain has an active-low reset, asserted asynchronously and released
through a two-stage reset synchronizer of its own domain. When ``scan_mode``
is high the synchronizer is bypassed and the port drives the reset directly,
so that scan controls every reset.

.. list-table:: Modes
   :header-rows: 1

   * - Mode
     - Clocks
     - Case analysis
   * - ``func``
     - ``core_clk`` 12.5 ns (11.111 ns), ``afe_clk`` 56.612 ns
     - ``scan_en`` = 0, ``scan_mode`` = 0
   * - ``shift``
     - both clocks 50 ns
     - ``scan_en`` = 1, ``scan_mode`` = 1

Capture at speed is timed by ``func``.

Speed grades
~~~~~~~~~~~~

The block comes in two speed grades with the same function, ports, layout
and cycle counts. They differ in the period of ``core_clk`` and in the port
budgets that are shares of it. Each grade is signed off by its own
configuration, ``tavira_tr`` at 80 MHz and ``tavira_tr_90`` at 90 MHz, on
the one layout.

.. list-table:: Speed grades
   :header-rows: 1

   * - Item
     - 80 MHz grade
     - 90 MHz grade
   * - ``core_clk`` period in ``func``
     - 12.5 ns
     - 11.111 ns
   * - FFT link input and output delay (40% of the core period)
     - 5.0 ns
     - 4.444 ns
   * - Demapper link input and output delay (50% of the core period)
     - 6.25 ns
     - 5.556 ns
   * - Scan ports in ``func`` (40% of their clock's period)
     - 5.0 ns on ``core_clk``, 22.64 ns on ``afe_clk``
     - 4.444 ns on ``core_clk``, 22.64 ns on ``afe_clk``
   * - Input FIFO pointers and asynchronous resets (one core period)
     - 12.5 ns
     - 11.111 ns
   * - Workload power, at most
     - 82 mW
     - 88 mW

Chain 0's scan ports go with ``afe_clk``, so their budget is 40% of its
period in both grades. That is more than the 5.0 ns asked of them at
80 MHz, and leaves the block less time. Both grades keep ``afe_clk``
(56.612 ns, 26 ns AFE budget, 1.7 ns setup uncertainty), the ``core_clk``
uncertainties (0.4 ns setup, 50 ps hold), scan shift at 20 MHz with 10 ns
port budgets, the 5% derates, the corners, the outline, the macros and the
pins. The latencies and throughput are counted in cycles and hold in both
grades: at most 9 cycles from tone in to tone out, at most 36 cycles from
the last tone to the new delay, ``symbol_cycles`` at most 2,100 and
``resample_cycles`` at most 4,140.

Compact derivative
~~~~~~~~~~~~~~~~~~

The compact derivative, ``tavira_tr_compact``, is the 80 MHz grade laid out
for the two-line chip, which holds two of these blocks in slots of at most
2,100 um on each side. It has the same RTL, netlist, function, ports,
clocks, modes, constraints and macros as the 80 MHz grade, and every limit
of ``tavira_tr``, with the die area bounded by the slot.

.. list-table:: Layouts
   :header-rows: 1

   * - Item
     - ``tavira_tr``, ``tavira_tr_90``
     - ``tavira_tr_compact``
   * - Outline (um)
     - 3,072.80 x 1,920.32
     - at most 2,100 on each side (2,099.90 x 2,099.84)
   * - Die area, at most (um2)
     - 5,900,760
     - 4,410,000
   * - Speed grades
     - 80 MHz and 90 MHz
     - 80 MHz
   * - Keep-out
     - 170 x 170 um, north-east corner
     - the same
   * - Pin edges
     - AFE west; FFT samples, tones, ``core_clk`` and ``core_rst_n`` south;
       demapper north; scan east
     - the same edges, with the links in the same order along each edge
   * - Power grid
     - met4 and met5 straps, fed at the west and east ends of the met5 straps
     - the same

The bound on each side is held by the project's floorplan check. The
derivative's pin places, macro places and feed points are its own, and are
given in *Tavira-TR integration notes*.

Resets of one domain alone
~~~~~~~~~~~~~~~~~~~~~~~~~~

A reset of one domain leaves the other running. The FIFO is emptied on both
sides by a handshake: each side holds a *running* flag that its own reset
clears, and each side reads the other's flag through a two-flop synchronizer.

* The write side accepts samples only while it is running, the core side's
  flag (synchronized) is high, and the write side has cleared its pointer
  since that flag last rose. While the core's flag is low the write pointer
  is held at zero.
* The read side reads only while it is running and the AFE side's
  acknowledgment (synchronized) is high. While it is low the read pointer is
  held at zero and the resampler's delay line is emptied.
* The write pointer reaches the core through a synchronizer one stage longer
  than the flags, and the write side raises its acknowledgment one
  ``afe_clk`` cycle after it has cleared its pointer. The read side therefore
  never compares against a pointer that a reset has disturbed.

An ``afe_rst_n`` pulse alone resets the AFE side. Samples in the FIFO are
discarded, and samples that the resampler had taken but not yet used are
discarded too, because its delay line is emptied. The resampler sends no
further sample until ``FARROW_TAPS`` samples accepted after the reset have
filled its delay line, so the FFT sample stream has a gap and no sample
mixes data from before and after the reset. Samples that the resampler made
before the flush still leave in order, at most 11 of them after the flush
and at most 13 after the assertion of the reset. The NCO keeps its phase,
rate and jump register. Tone processing goes on undisturbed. ``afe_ready``
is low from the reset until both sides have emptied the FIFO and the
handshake has completed. It rises at most 3 ``afe_clk`` edges after the AFE
reset synchronizer releases (5 after the port), and ``rd_flush`` falls at
most 3 core cycles after that. For up to 3 core cycles after the AFE reset
is asserted the read side may still take words already in the FIFO, and the
resampler may still make samples from them. They are samples from before
the reset, and the flush discards what is left of them in the delay line.

A ``core_rst_n`` pulse alone resets the core side. Tones and samples in
flight, the output FIFO and all registers of the core are cleared, and the
tables are initialized again by the sweep below. ``afe_ready`` is low while
the core side is in reset and until the handshake has completed.
``fft_tone_ready``, ``fft_smp_valid`` and ``dm_valid`` are low during the
reset and during the sweep. The core reset also clears the AFE side's copy
of the core's flag, its acknowledgment and ``afe_ready`` at once, so a core
reset of any length is seen by the AFE side. Their inputs are low when the
reset is released, so the release needs no synchronizer. The AFE side's
lost-sample counter keeps counting.

Initialization sweep
~~~~~~~~~~~~~~~~~~~~

SRAM contents have no reset. After every release of the core reset the
block writes every word of every table, one word of each macro per cycle,
for 1,024 cycles (the depth of the 1024x8 macros, whose one write port
limits the sweep). Coefficients become unity (0x2000 + j0), bit loads and
weights zero, and error averages zero. ``fft_tone_ready`` and
``fft_smp_valid`` rise no earlier than the cycle after the sweep's last
write.

Input FIFO
----------

``afe_fifo`` holds 16 words of 14 bits. A sample is written when
``afe_valid`` and ``afe_ready`` are both high at a rising edge of
``afe_clk``. ``afe_ready`` is registered, with an asynchronous clear by
either reset. It is high when the write side may accept, as above, and the
FIFO will have a free word after this cycle's write, counting the read
pointer as last synchronized. A sample offered while ``afe_ready`` is low
is lost and counted by an 8-bit Gray counter on the AFE side, which the
core reads through a synchronizer and reports in every symbol status
packet. The counter wraps, and ``afe_rst_n`` clears it.

Pointers are 5-bit Gray counts. The words are read only behind the
synchronized write pointer, so every word is stable for at least two
``core_clk`` cycles before it is read.

Farrow resampler
----------------

Interpolation
~~~~~~~~~~~~~

The resampler keeps a delay line of T = ``FARROW_TAPS`` samples,
``d[0]`` the newest and ``d[T-1]`` the oldest. T is even (4, 6 or 8), since
only an even support gives branch filters that are symmetric and
antisymmetric about the centre. The output interpolates between ``d[T/2-1]``
and ``d[T/2]``: with fractional delay mu it estimates the input at
``T/2 - 1 + mu`` samples before the newest, so a larger mu is a later
sample of the past, that is a longer delay.

The design uses T = 6. Run S1 in ``runs/`` synthesized the block with 4, 6
and 8 taps, and six taps came to 43,518 cells against 43,304 for four. The
difference of 0.5% is smaller than the 3 to 4% by which the run's two
synthesis calls differed at one tap count. Four taps were first chosen
because their count lay nearest the block's 37,000-cell estimate. The
planned size has since been corrected to the measured one (about 43,300
cells), so that rule no longer decides, and 0.5% of the cells does not pay
for the error that four taps leave (section Coefficients). Run S1 used the
released coefficients. With six taps and the present table the flow's
synthesis gives 42,922 cells, against 43,518 for six taps with the
released table and 43,304 for four in run S1. The new six-tap table has
38 signed digits in its constant products against 48 for the released one,
and its coefficients are two bits narrower (record *Release 1.1 layouts*
in ``runs/``). The block of release 1.2, with the smaller slope estimator,
comes to 38,938 cells in the flow's synthesis (section Estimator size).

The Horner variable is the centred delay ``t = 2*mu - 1`` in s16.15, which
is the top 16 bits of the NCO phase with the MSB inverted. The four branch
outputs and the result are:

.. code-block:: text

   for m in 0..3:
       acc   = sum over i < T/2 of h[m][i] * (d[i] + (-1)**m * d[T-1-i])
       c[m]  = sat(rnd(acc, 8), 20)                   s20.15
   v = c[3]
   for m in 2, 1, 0:
       v = sat(c[m] + rnd(v * t, 15), 20)             s20.15
   y = sat(rnd(v, 1), 16)                             s16.14

.. list-table:: Interpolator words
   :header-rows: 1

   * - Word
     - Format
     - Reason
   * - Coefficient ``h[m][i]``
     - s12.10
     - The narrowest width that keeps the designed error (section
       Coefficients). Every coefficient of the three tables lies within
       +-0.62, so 10 of the 12 bits can be fraction bits.
   * - Product sum ``acc``
     - 23 fraction bits
     - An s15.13 sample pair times an s12.10 coefficient. ``rnd(acc, 8)``
       brings it to 15 fraction bits.
   * - Branch output ``c[m]``, Horner word ``v``
     - s20.15
     - One fraction bit more than the output, so each rounding inside the
       interpolator is at most a quarter of the output's step. For every
       table the words stay below 3.9 (the sum of the branch bounds), well
       inside the range of +-16.
   * - Output ``y``
     - s16.14
     - The FFT's sample format. Its range of +-2 holds the peak gain.

With the tables below the three saturations can never act (the peak gain
is 1.25, 1.54 and 1.64 for 4, 6 and 8 taps), so the RTL sizes each word from
the table and leaves them out, and elaboration stops if a table could ever
need one.

Even branches are symmetric and odd ones antisymmetric, so each branch
pre-adds (or pre-subtracts) the T/2 pairs and multiplies by T/2 fixed
coefficients. The constant products are built from shifts and adds, or by
the distributed-arithmetic partial-sum construction of Hwang and Han,
*Design of DCT/IDCT Core Processor using Module Generator Technique*,
section III.

Coefficients
~~~~~~~~~~~~

The branch coefficients are designed for the interpolation error itself. A
linear program (SciPy's ``linprog`` with the HiGHS solver) minimizes the
worst complex error of the interpolator over frequencies from 0 to 0.3 fs
and delays mu from 0 to 1, on a grid of 120 frequencies by 33 delays. It
holds these equality constraints:

* Even branches are symmetric and odd ones antisymmetric.
* The interpolator is exact at mu = 0 and mu = 1, where it returns
  ``d[T/2-1]`` and ``d[T/2]``.
* Every polynomial input of degree 3 or less is interpolated exactly, so
  the error falls with the fourth power of frequency toward DC.

These constraints leave two degrees of freedom for six taps and four for
eight. For four taps they leave none, and the four-tap table is the cubic
Lagrange interpolator before rounding.

At six and eight taps the optimum is not one table. The worst error lies
at mu = 1/2, where the odd branches don't count, so the first- and
third-order branches can move along a segment without raising it. A second
linear program, held to the first one's worst error, takes the end of that
segment where the outer tap's first-order coefficient is smallest. The
program runs over the table's entries, with the constraints as equality
rows, so that its choice doesn't hang on a basis that differs between
hosts.

The band ends at 0.3 fs (tone 1,229 of 2,048). A band to 3/8 fs
(``BAND_EDGE = 0.375`` in the generator) gives -83, -59, -36, -20 and
-19 dB at the frequencies of the table below. That is 7 dB better at
3/8 fs, for 14 dB lost at fs/4 and 7 dB lost at fs/8.

The coefficients are rounded to s12.10 (value ``h/1024``). Orders 0 and 1
each take floor(v) or floor(v) + 1 of their value v in LSBs, rounded first
to six decimals, so an exact integer n is tried as n and n + 1. Every
combination is tried (64 for six taps). Orders 2 and 3 follow from the
exactness at mu = 0 and 1, so the rounded table keeps both that exactness
and the symmetry. The combination kept is the one with the smallest worst
ratio of rounded to unrounded error, over 24 frequencies of the band. The
six-tap table kept has branch sums of exactly 1024, 0, 0 and 0, so a
constant input passes unchanged at every delay. Exactness for quadratic and
cubic inputs holds before the rounding only.

.. list-table:: Half tables h[m][i] of the package (value h/1024)
   :header-rows: 1

   * - Order m
     - 4 taps, i = 0, 1
     - 6 taps, i = 0 to 2
     - 8 taps, i = 0 to 3
   * - 0
     - -64, 576
     - 25, -139, 626
     - -9, 49, -156, 628
   * - 1
     - 21, -575
     - -5, 46, -625
     - 1, -5, 40, -614
   * - 2
     - 64, -64
     - -25, 139, -114
     - 9, -49, 156, -116
   * - 3
     - -21, 63
     - 5, -46, 113
     - -1, 5, -40, 102

The coefficient width is the narrowest at which the rounded six-tap table
keeps the designed error. ``python3 model/farrow_design.py --widths``
rounds the design to 8 to 13 fraction bits by the same search and asks two
things of each: the worst error over the band must stay within 0.5 dB of
the unrounded design (-31.8 dB), and the error at and below fs/32 must stay
under the rounding error of the 14-bit input (2**-14 of full scale,
-84.3 dB).

.. list-table:: Coefficient width, six taps
   :header-rows: 1

   * - Width
     - Worst, 0 to 0.3 fs (dB)
     - Worst at and below fs/32 (dB)
     - Keeps the design
   * - s10.8
     - -30.2
     - -89.4
     - no
   * - s11.9
     - -31.8
     - -79.3
     - no
   * - s12.10
     - -31.6
     - -88.7
     - yes
   * - s14.12
     - -31.9
     - -88.8
     - yes
   * - s15.13
     - -31.8
     - -91.3
     - yes

Eleven and thirteen fraction bits (not shown) also keep the design. The
released tables used s14.12. Rounding orders 0 and 1 to the nearest value
instead of searching would leave about -67 dB at fs/32 for s14.12, because
the order-0 branch then sums to 4094 instead of 4096. The eight-tap table
at s12.10 reaches -80.3 dB at fs/32, above the input's rounding error,
but eight taps are not used.

The generator ``model/farrow_design.py`` writes ``rtl/farrow_coeffs_pkg.sv``,
which holds the symmetric half of each table (taps 0 to T/2-1) for 4, 6
and 8 taps, and the model reads the same function. It keeps the released
design as ``released_table()`` for comparison. That design fitted a cubic
to each segment of a Kaiser-windowed sinc (beta 5.0, half-width T/2),
exact at mu = 0 and 1, and rounded it to s14.12.

The table gives the worst error over mu and the phase of a unit sine,
relative to its amplitude, as printed by
``python3 model/farrow_design.py --table``.

.. list-table:: Worst interpolation error (dB)
   :header-rows: 1

   * - Design
     - fs/32
     - fs/16
     - fs/8
     - fs/4
     - 3 fs/8
     - 0 to 0.3 fs
   * - 4 taps, released (s14.12)
     - -46.9
     - -54.9
     - -37.0
     - -17.1
     - -6.4
     - -12.2
   * - 6 taps, released coefficients (s14.12)
     - -57.2
     - -53.5
     - -68.3
     - -35.9
     - -10.8
     - -22.6
   * - 6 taps, minimax (s12.10)
     - -88.7
     - -65.2
     - -43.1
     - -33.2
     - -12.5
     - -31.6

Six taps are better than the released four taps at every frequency. At
fs/8 and fs/4 the new six-tap table is worse than the released six-tap
coefficients, because the design minimizes the worst error over the band,
not the error at single frequencies. The released six-tap table reaches
-22.6 dB at 0.3 fs, while the new one stays below -31.6 dB over the whole
band (its worst point is at 0.225 fs). The released table's -68.3 dB at
fs/8 lies in a null of its ripple, as the next paragraph shows.

The kernel, not the cubic fit or the rounding, set the released figures.
Sampling ``released_kernel()`` at the exact offsets, without the fit and the
rounding, gives -57.1, -53.5, -61.0, -36.5 and -10.7 dB for six taps at the
five frequencies of the table. That is within 1 dB of the released table
except at fs/8, where the fit and the rounding deepen a null. A window only
six samples long makes the kernel's response ripple across the band, and for
beta 5.0 the error peaks near fs/16 and has a null near fs/8. That is why
the released six-tap table looked worse than four taps at fs/16 and far
better at fs/8. The released four-tap table's branches sum to 4118, 0, -22
and 0 (of 4096), so its gain for a constant input is
``1 + 22/4096 * (1 - t**2)``, from 1.0 at the sample instants to 1.0054
midway. That sets a flat floor near -45 dB, which gives its -46.9 dB at
fs/32. The released six-tap table's branches sum to exactly 4096, 0, 0
and 0.

The bit-exact datapath adds little to the design figures. For six taps
``python3 -m pytest -q -s model/test_model.py -k farrow`` prints -65.5 dB
at fs/16 and -43.9 dB at fs/8 for a sine of amplitude 0.9 through the
model's resampler, against -65.2 and -43.1 dB for the design.

Error on the line
~~~~~~~~~~~~~~~~~

You can measure what the interpolator leaves on a line with
``python3 model/line_error.py``. It runs the line of the closed-loop model
test through the bit-exact model. That line has 240 tones from 32 to 510
in steps of 2 (up to 0.125 fs), 16-QAM at an RMS of 0.15 of full scale,
and 14-bit AFE samples with a sampling-clock offset of +10 or -20 ppm. The
loop is closed through the tone path with step 1 and gains 4 and 15. The
run lasts 80 symbols and measures the last 40, after the loop has settled.

For each tone, the FFT values ``R[m]`` of the measured symbols,
counter-rotated by the phase that the tone path applies to that symbol,
are fitted by one complex gain ``g`` against the sent points ``X[m]`` by
least squares. The error of the tone, summed over the measured symbols, is

.. code-block:: text

   e = 10 * log10(sum |R[m] - g*X[m]|**2 / sum |g*X[m]|**2)      dB

This is the error relative to the tone's RMS amplitude after an ideal
one-tap equalizer. The table gives the worst tone and the median over the
240 tones.

.. list-table:: Per-tone error on the line (dB), seed 1
   :header-rows: 1

   * - Design
     - Offset
     - Worst (tone)
     - Median
     - Exact values, worst
     - Exact values, median
   * - 4 taps, released (s14.12)
     - +10 ppm
     - -42.7 (510)
     - -55.1
     - -52.1
     - -57.9
   * - 4 taps, released (s14.12)
     - -20 ppm
     - -43.5 (510)
     - -56.6
     - -63.0
     - -68.8
   * - 6 taps, minimax (s12.10)
     - +10 ppm
     - -52.2 (510)
     - -62.7
     - -70.3
     - -76.0
   * - 6 taps, minimax (s12.10)
     - -20 ppm
     - -52.9 (508)
     - -68.2
     - -70.9
     - -76.6

Six taps lower the worst tone by about 9 dB and the median by 8 to 12 dB.
The last two columns apply the same fit to the exact line values at the
resampler's own output instants. They leave out the interpolation error
and keep the timing wander of the loop. With four taps these are 7 to
19 dB worse, because the loop follows the interpolator's delay error as mu
moves. Other random points (``--seed 2`` and ``--seed 3``) move the
figures by about 2 dB at most. The test line stops at 0.125 fs, so for
higher tones only the table of the previous section gives the gain of six
taps.

NCO and sample flow
~~~~~~~~~~~~~~~~~~~

The NCO holds the phase mu (u32), the rate f (s24) and a jump register j
(s32, the part of the loop's delay correction not yet applied). Each output
sample is made from the current delay line and mu, and in the same cycle
the NCO steps and sets how many new samples ``a`` the delay line must take
in before the next output:

.. code-block:: text

   output y(d, mu)
   s  = mu - f - j                              (as a signed integer)
   a  = 1 - floor(s / 2**32)                    (always 0, 1 or 2)
   mu = s mod 2**32
   j  = 0

A phase that falls below zero wraps up by one sample and takes ``a = 2``,
skipping an input sample. One that reaches one wraps down and takes
``a = 0``, so the next output is made from the same delay line. When the
delay line has been emptied (after any reset) it first takes in T samples,
with no output and no NCO step.

A loop correction loads the NCO in one cycle, whether or not samples flow:

.. code-block:: text

   j  = sat(j + p, 32)
   f  = the loop filter's new rate

A load that falls in the same cycle as an output's step counts as coming
after that step. The jump acts on the step of the first output made after
the load, so the
delay changes by p between two outputs, with the wraps handled by the step
as above. ``|f| < 2**-9`` and ``|j| < 0.5``, so ``a`` stays within 0 to 2.
An output made before the load has already stepped, and a load that comes
while the resampler waits for input acts on the step of the next output.

Throughput and back-pressure
~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The resampler takes one input sample and makes one output sample per cycle.
A skip needs two input samples for one output and costs one cycle. A
sample enters the pipeline only when a slot of the sample output buffer is
free for it, so ``fft_smp_ready`` back-pressure never drops or repeats a
sample. ``fft_smp_valid`` is driven by a flop.

Tone pipeline
-------------

Tone slots
~~~~~~~~~~

Every word accepted on the FFT tone link takes one slot of the pipeline, in
order: a tone (``fft_tone_config`` low) or a configuration word
(``fft_tone_config`` high). A word is accepted when ``fft_tone_valid`` and
``fft_tone_ready`` are high at a rising edge. ``fft_tone_ready`` is a flop.
It is high when the core is out of reset and the sweep, no symbol
correction is pending, and the output FIFO has room for every slot that may
produce an output word, counting those already in flight.

A slot issues from the issue stage, in the cycle after it is accepted if
nothing stops it. Issue stops only for these hazards, each measured against
slots already issued:

1. **Same index.** A tone, or an error-average read, whose index equals that
   of a tone still in flight (issued, not yet written back) waits until
   that tone's write-back cycle has passed. So a repeated index sees the
   earlier update.
2. **Error-average pair.** A tone or error-average read whose error-average
   read would fall in the same cycle as the error-average write of a tone
   of the same word (indices ``2m`` and ``2m+1``) waits one cycle.

A slot waits while a tone of the same index, of any bit load, is in stages
1 to 10, and while stage 11 writes an error-average word of the same pair
(index bits 10:1). The test is made in the cycle in which the slot waits in
the input register, before its stage 1. A repeated index therefore issues
12 cycles after the first pass issues (11 if the first had a zero bit
load), and a pair partner accepted exactly 11 cycles after the other half
waits one cycle. Back-to-back traffic in rising index order never waits. A
waiting slot holds every later slot behind it.

Stages
~~~~~~

Cycles count from the cycle in which the port accepts the word (cycle 0).
With no hazard:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Work
   * - 0
     - word taken into the input register
   * - 1
     - issue: read addresses to the coefficient, bit-load and error-average
       macros, rotation phase ``k * theta``
   * - 2
     - read data captured, rotation factor from the table
   * - 3, 4
     - counter-rotation ``x' = x * r``
   * - 5, 6
     - equalization ``y = C * x'``, rounding
   * - 7
     - word written into the output FIFO
   * - 8
     - ``dm_valid`` with the FIFO empty and the demapper ready (limit 9)
   * - 7 to 10
     - slicing and error (7), products ``e * conj(x')`` (8), shift (9),
       coefficient add, saturation and error average (10)
   * - 11
     - write-back flops drive the macros' write ports and the estimator,
       and the macros write at the falling edge
   * - 12 and on
     - slope estimator

Tone arithmetic
~~~~~~~~~~~~~~~

For tone k with FFT value x, stored coefficient C, bit load b and weight w:

.. code-block:: text

   phi  = (k * theta) mod 2**32
   q    = ((phi + 2**21) >> 22) mod 1024
   r    = (ROT_COS[q], ROT_SIN[q])                      s16.14
   x'   = sat(rnd(x * r, 14), 16)                       s16.15, each part
   y    = sat(rnd(C * x', 13), 16)                      s16.15, each part

``ROT_COS[q] = round(16384 * cos(2*pi*q/1024))`` and likewise ``ROT_SIN``
with sin, rounded to nearest (no ties occur), and 16384 is stored as
16384 (s16.14 holds it). The counter-rotation turns each tone by
``+k * theta``.

Slicing uses the bit load. The I axis carries ``bI = (b + 1) >> 1`` bits and
the Q axis ``bQ = b >> 1``, so an odd load is a rectangular constellation.
For an axis value v (s16.15) and m bits:

.. code-block:: text

   if m == 0:  dec = 0
   else:       u   = v + 32768                   (0 .. 65535)
               dec = ((((u >> (16 - m)) << 1) + 1) << (15 - m)) - 32768

The error and the update, for b > 0 only:

.. code-block:: text

   e      = dec - y                                     s17.15, each part
   P      = e * conj(x')                                s34.30, each part
   C_new  = sat(C + rnd(P, 17 + step), 16)              s16.13, each part
   E      = min(65535, rnd(er*er + ei*ei, 18))          u16.12
   A_new  = A + ((E - A) >>> 4)                         u16.12

``step`` (0 to 15) is the LMS step shift. A tone with b = 0 is equalized and
sent with ``dm_bits`` = 0, and its coefficient, error average and the
estimator are left alone.

The configuration word that sets ``step`` acts on tones accepted after it:
``step`` travels with each slot to the update stage.

Rotation generator
------------------

``rotation_gen`` forms ``k * theta`` (11 by 32 bits, low 32 kept) in cycle 1,
and in cycle 2 looks up the factor in a one-eighth-wave table of 129
entries (both sine and cosine, s16.14) with octant folding. ``theta``
changes only at a symbol correction, while no tone is in flight.

Slope estimator
---------------

Phase of an update
~~~~~~~~~~~~~~~~~~

The timing drift shows as a change of each coefficient's phase, linear in
the tone index. The estimator takes, for each updated tone, the phase of
``z = C_new * conj(C_old)`` (the phase change of the coefficient), by CORDIC
vectoring:

.. code-block:: text

   X = zr >>> 7 ; Y = zi >>> 7 ; A = 0              X, Y in s28
   if X < 0 and Y >= 0:  (X, Y, A) = (Y, -X, +65536)
   if X < 0 and Y < 0:   (X, Y, A) = (-Y, X, -65536)
   for i in 0..14:
       if Y >= 0:  (X, Y, A) = (X + (Y >>> i), Y - (X >>> i), A + ATAN[i])
       else:       (X, Y, A) = (X - (Y >>> i), Y + (X >>> i), A - ATAN[i])
   phase = A                                          s19, 2**-18 turn

``ATAN[i] = round(2**18 * atan(2**-i) / (2*pi))``: 32768, 19344, 10221,
5188, 2604, 1303, 652, 326, 163, 81, 41, 20, 10, 5, 3. The ±65536 turn of
the first step is a quarter turn. X and Y are tested before each step with
their values from the step before.

Least-squares sums
~~~~~~~~~~~~~~~~~~

Over one symbol, for each tone with b > 0 and w > 0, in the order of
acceptance:

.. code-block:: text

   W   += w              Sk  += w * k           Skk += w * k * k
   Sp  += w * phase      Skp += w * k * phase

The sums are exact for up to 2,048 weighted tones a symbol (W u15, Sk u26,
Skk u37, Sp s33, Skp s44). A symbol with more weighted passes (repeated
indices) can wrap them, and its solve is then undefined. They are cleared
after each solve and by the core reset.

The CORDIC's last stage forms ``w * phase`` (s23), so the phase sums add
``w * phase`` and ``k * (w * phase)``, an 11 by 23 bit product, in place
of a product of ``w * k`` by the phase. The index sums add ``w * k`` and
``w * (k * k)``.

Solve
~~~~~

The solve starts after the update of the symbol's last tone (the tone
accepted with ``fft_tone_last``) has been accumulated:

.. code-block:: text

   D  = W * Skk - Sk * Sk                       (never negative)
   N  = W * Skp - Sk * Sp
   valid = W >= 4 and D >= 2**16
   e  = floor(log2(D))
   Dm = D >> (e - 15)  if e >= 15  else  D << (15 - e)     [2**15, 2**16)
   R  = floor(2**31 / Dm)                                   u17
   delta = sat(shift(N * R, e - 10), 32)

where ``shift(x, s)`` is ``rnd(x, s)`` for s > 0 and ``x << -s`` otherwise.
When the solve is not valid, delta is reported as 0. A symbol whose last
tone has a zero bit load is solved all the same.

The CORDIC's input shift suits coefficients near unity. Where ``|z|`` falls
below about 2**20 (a coefficient magnitude under about 0.12) the phase
loses resolution, and such a tone should be given a small weight.
``delta`` is the timing drift of the symbol in units of 2**-32 sample
(4,096 times the slope in turns per index). D depends only on the weights
and indices, so its reciprocal is formed while the last update is in
flight. After the last accumulation only N and the product by R remain
(section Solve schedule).

The minimums catch the cases in which the slope is not defined: no weight
at all (after reset every weight is zero), a single weighted tone, and all
weight on one index. They also catch two weighted tones at neighbouring
indices, whose D of 1 per unit weight gives no useful slope.

Solve schedule
~~~~~~~~~~~~~~

The solve runs once a symbol, so it shares one multiplier of 17 by 35 bits
(an unsigned factor and a signed operand) and one accumulator among ten
passes of one product each. A pass selects its factor and operand in one
cycle and registers the product, and the next cycle adds the product, at
its weight, to the accumulator. Both operands are zero outside a pass, so
the multiplier does not switch while the sums change.

.. list-table:: Solve passes
   :header-rows: 1

   * - Pass
     - Factor
     - Operand
     - Weight
     - Accumulator
   * - D1
     - W
     - Skk[33:0]
     - 1
     - loaded
   * - D2
     - W
     - Skk[36:34]
     - 2**34
     - added
   * - D3
     - Sk[16:0]
     - Sk
     - 1
     - subtracted
   * - D4
     - Sk[25:17]
     - Sk
     - 2**17
     - subtracted
   * - N1
     - W
     - Skp[33:0]
     - 1
     - loaded
   * - N2
     - Sk[16:0]
     - Sp
     - 1
     - subtracted
   * - N3
     - Sk[25:17]
     - Sp
     - 2**17
     - subtracted
   * - N4
     - W
     - Skp[43:34] (signed)
     - 2**34
     - added
   * - X1
     - R
     - N[33:0]
     - 1
     - loaded with 2**(e-11)
   * - X2
     - R
     - N[59:34] (signed)
     - 2**34
     - added, not stored

D takes the passes D1 to D4 as soon as the index sums are final, two
cycles after the last tone's early slot. D is the accumulator's low 52
bits, and N its low 60. N4 adds only at bit 34 and above, so N[33:0] is
final after N3 and X1 follows N4 directly. The sum of X2 is
``N * R + 2**(e-11)``, which is shifted right by ``e - 10`` and saturated
in the same cycle. D, e and R are ready long before X1: R is known 18
cycles after the last tone's acceptance, and X1 runs in cycle 25.

The sums are cleared in the cycle after N4, which is their last read.

Estimator size
~~~~~~~~~~~~~~

The estimator takes 14,660 of the block's 38,938 cells after synthesis,
against 17,834 in release 1.1 (runs B1 and B2 in ``runs/``). The plan gave
it 5,500 cells, and the planned size is now the measured one.

.. list-table:: Estimator cells after synthesis
   :header-rows: 1

   * - Part
     - Release 1.1
     - Release 1.2
     - Duty
   * - CORDIC, with the weighting of the phase in 1.2
     - 5,192
     - 5,442
     - every update
   * - Products of z
     - 2,881
     - 2,734
     - every update
   * - Phase sums
     - 1,336
     - 1,074
     - every update
   * - Index sums
     - 826
     - 859
     - every early slot
   * - Solve, with D's normalization, the reciprocal, the shift and the
       control
     - 7,599
     - 4,551
     - once a symbol

The parts that work on every tone take 10,109 cells, so the estimator
can't come below 10,000 cells at this arithmetic. Tones arrive at one a
cycle, so each of these parts must finish one tone a cycle at the
specification's widths: fifteen exact CORDIC iterations on 26-bit X and Y
in eight stages, four 16 by 16 bit products, and the sums' 11 by 23 and
4 by 22 bit products. Three iterations a stage, which saves two stages of
registers, gave 4,702 cells against 4,511 with the CORDIC synthesized
alone, and three products with pre-adders in place of four gave 2,665
against 2,652, so neither was kept.

The solve's cells are set by its latency. After the last accumulation it
has seven cycles (table Last tone to new delay), in which N and N * R need about 2,600
partial-product bits, so its multiplier can't be narrower than about 500
partial-product bits a pass. The 17 by 35 bit multiplier with its
operand selection and accumulator takes 2,396 cells, the leading one,
normalization and reciprocal 588, and the shift and saturation with the
last add 1,436.

Loop filter
-----------

At each solve, with ``kp`` and ``ki`` the gain shifts (0 to 31) and
``enable`` the loop enable:

.. code-block:: text

   if valid and enable:
       p = delta >>> kp
       s = f + (delta >>> ki)          (exact, no wrap)
       clipped = s > 2**23 - 1 or s < -2**23
       f = sat(s, 24)
   else:
       p = 0                      (f unchanged)
       clipped = 0
   theta = (theta - (p >>> 12)) mod 2**32
   NCO load with p and f

Every solve loads the NCO, with p = 0 and the rate unchanged when no
correction is applied. A positive p shortens the delay (the sampling
instant moves later). ``p >>> 12`` truncates, so theta can drift from the
exact accumulated jump by at most one unit per correction.

Only the proportional jump p is counter-rotated. The rate f cancels the
steady clock offset within each symbol, and counter-rotating it as well
would hide the drift from the estimator and let the integrator run away.
Because the counter-rotation turns the tone and not the stored coefficient,
a tone that is absent from some symbols, or repeated within one, sees the
whole accumulated rotation on its next pass.

Rate clipped
~~~~~~~~~~~~

``clipped`` is the one rule for the "rate clipped" flag of the symbol status
packet (*Tavira-TR interface*, section Status words). It is 1 exactly when
this solve applied a correction (``valid and enable``, the packet's
"correction applied") and the integrator's exact sum ``s`` lay outside the
24-bit range, so that ``sat()`` changed it. It is 0 when the sum lay inside
the range, also when f already stands at a limit and the sum leaves it
there or moves it back, and it is 0 whenever no correction is applied,
whatever f holds.

The flag is taken at the solve, together with "correction applied" and the
new rate: at the clock edge that ends the cycle in which the solve's delta
is valid, the same edge that raises the NCO load. It holds until the
next solve, so the status packet that follows the NCO load carries the
flag of its own solve. The core reset clears it to 0, together with f,
theta and "correction applied", so the first packet after a core reset
carries 0 unless its own solve clipped.

After the symbol's last tone is accepted, ``fft_tone_ready`` stays low until
the NCO load and the new theta are in effect, at most 36 cycles after that
acceptance, so every tone of the next symbol sees the same correction.

.. list-table:: Last tone to new delay, cycles (limit 36)
   :header-rows: 1

   * - Step
     - Cycles
     - Count
   * - Issue to write-back of the last tone, with the products of z
     - 1 to 11
     - 11
   * - CORDIC and weighting
     - 12 to 19
     - 8
   * - Accumulation
     - 20
     - 1
   * - Solve (N, the product by R, shift and saturation)
     - 21 to 27
     - 7
   * - Loop filter, NCO load, status packet and ready
     - 28 to 35
     - 8
   * - Reserve
     - 36
     - 1

The bench measures 35 cycles (run W11 in ``runs/``).

Configuration and status
------------------------

Configuration words travel in order with tones on the FFT link. A table
write takes effect for every tone accepted after it, and the step shift the
same way. The gains and the loop enable take effect at the next solve.
An error-average read returns a status word in its place in the output
stream, and counts as a tone of its index for the hazard rules, so it
returns the average after every tone accepted before it. An error-average
read waits like a tone but holds no later slot, because it writes nothing
back.

After each solve the status unit sends a symbol status packet of four
words with ``dm_status`` high. It leaves after the symbol's last tone and
before the first word of the next symbol. The word formats are in the
interface description.

Output link
-----------

``dm_link`` holds a FIFO of 16 words. A word leaves when ``dm_valid`` and
``dm_ready`` are high at a rising edge. ``dm_ready`` drives the FIFO's
output stage directly, so one word can leave every cycle. ``dm_valid`` and
the data are flops. The 16 entries cover the credit loop (input register,
pipeline to cycle 7, output stage), so with the demapper always ready the
FIFO never fills and the tone link is never held by it.

Memories
--------

.. list-table::
   :header-rows: 1

   * - Table
     - Macros
     - Tone k maps to
     - Read port
     - Write port
   * - Coefficients, 2,048 x 32
     - 4 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - macro k[1:0], word k[10:2]
     - every tone
     - every updated tone, sweep
   * - Bit load and weight, 2,048 x 8
     - 2 x ``sky130_sram_1kbyte_1rw1r_8x1024_8``
     - macro k[0], word k[10:1]
     - every tone
     - table writes, sweep
   * - Error averages, 2,048 x 16
     - 2 x ``sky130_sram_2kbyte_1rw1r_32x512_8``
     - macro k[1], word k[10:2], half k[0]
     - every tone, error-average reads
     - every updated tone (half-word mask), sweep

A coefficient word holds I in bits 31:16 and Q in bits 15:0. A bit-load word
holds the bit load in bits 3:0 and the weight in bits 7:4. Half 0 of an
error-average word is bits 15:0.

Read data appears after the falling edge and holds for that cycle only. A
flop next to the macro's read pins captures it at the next rising edge,
with nothing else on the path. No macro is given a read and a write of the
same word in one cycle. In shift mode every macro is deselected, through
its wrappers, so that scan patterns can't write a table.

Each port's clock is gated by its own select, so a macro port takes a clock
edge only in the cycles that select it. A read port is selected only in a
cycle that issues a tone, and a write port only in a cycle that writes. In
shift mode ``scan_en`` opens the gates and the deselected macros see the
free clock.

Static timing can't see the end of the read data, because the Liberty arc
of ``dout1`` starts at the falling edge. The data really ends shortly after
the next rising edge of ``clk1``, which is also the capture flop's edge. The
clock tree must therefore bring each capture flop's clock no later than its
macro's ``clk1``, with on-chip variation, at the slow and the fast corner.

The macros have typical Liberty only. Sign-off derates them by 10%, so every
timing figure through them is an estimate.

Test
----

Full scan covers both domains. A chain never mixes the two domains, holds
at most 700 flops (650 planned) and never ends on a synchronizer or
reset-synchronizer stage, and the stages of one synchronizer stay
consecutive. Clock gates are ``sky130_fd_sc_hd__sdlclkp`` cells behind
``clock_gate``, with the test enable on ``scan_en``. Scan ports stand in the
RTL with the outputs tied low, and the flops are replaced and stitched in
layout.

Physical
--------

The outline was fixed at RTL freeze at 3,072.80 x 1,920.32 um (1.6:1, at
most 5,900,760 um2), sized for 45% starting utilization, with a 170 x 170 um
keep-out in the north-east corner for the chip's monitor.

The block is fed on ``VDD`` and ``VSS`` at its met5 pins on the west and east
edges. The static drop budget of 3% per rail is shared with the chip,
because the drops add: the block may drop 1.5% from its met5 pins to its
cells, and the chip grid the other 1.5% up to those pins.
