Tavira-TR interface
===================

This is what you see at the ports of ``tavira_tr``: the signals, the words
that cross each link, the registers that configuration words set, and the
outcome wherever two requests meet on one address or resource. The
arithmetic behind the values is in *Tavira-TR specification*.

Ports
-----

Every link is valid/ready. A word moves at a rising edge of its clock where
valid and ready are both high. Every output is driven by a flop, and no
path goes from an input port to an output port without a flop.

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Clock
     - Edge
     - Meaning
   * - ``afe_clk``
     - in
     - 1
     -
     - west
     - AFE sample clock, 17.664 MHz
   * - ``afe_rst_n``
     - in
     - 1
     -
     - west
     - AFE-side reset, active low, asynchronous assertion
   * - ``afe_valid``
     - in
     - 1
     - ``afe_clk``
     - west
     - sample offered
   * - ``afe_data``
     - in
     - 14
     - ``afe_clk``
     - west
     - sample, s14.13
   * - ``afe_ready``
     - out
     - 1
     - ``afe_clk``
     - west
     - the FIFO takes a sample at this edge
   * - ``core_clk``
     - in
     - 1
     -
     - south
     - core clock, 80 MHz
   * - ``core_rst_n``
     - in
     - 1
     -
     - south
     - core reset, active low, asynchronous assertion
   * - ``fft_smp_valid``
     - out
     - 1
     - ``core_clk``
     - south
     - resampled sample offered to the FFT
   * - ``fft_smp_data``
     - out
     - 16
     - ``core_clk``
     - south
     - resampled sample, s16.14
   * - ``fft_smp_ready``
     - in
     - 1
     - ``core_clk``
     - south
     - the FFT takes the sample
   * - ``fft_tone_valid``
     - in
     - 1
     - ``core_clk``
     - south
     - tone or configuration word offered
   * - ``fft_tone_data``
     - in
     - 32
     - ``core_clk``
     - south
     - tone (I in 31:16, Q in 15:0, s16.15) or configuration word
   * - ``fft_tone_index``
     - in
     - 11
     - ``core_clk``
     - south
     - tone index k, or the address of a configuration word
   * - ``fft_tone_last``
     - in
     - 1
     - ``core_clk``
     - south
     - last tone of a symbol (ignored on configuration words)
   * - ``fft_tone_config``
     - in
     - 1
     - ``core_clk``
     - south
     - the word is a configuration word
   * - ``fft_tone_ready``
     - out
     - 1
     - ``core_clk``
     - south
     - the block takes the word
   * - ``dm_valid``
     - out
     - 1
     - ``core_clk``
     - north
     - word offered to the demapper
   * - ``dm_data``
     - out
     - 32
     - ``core_clk``
     - north
     - equalized tone (I in 31:16, Q in 15:0, s16.15) or status word
   * - ``dm_index``
     - out
     - 11
     - ``core_clk``
     - north
     - tone index (status words: see below)
   * - ``dm_bits``
     - out
     - 4
     - ``core_clk``
     - north
     - the tone's bit load (0 on status words)
   * - ``dm_last``
     - out
     - 1
     - ``core_clk``
     - north
     - last tone of a symbol, or last word of a status packet
   * - ``dm_status``
     - out
     - 1
     - ``core_clk``
     - north
     - the word is a status word
   * - ``dm_ready``
     - in
     - 1
     - ``core_clk``
     - north
     - the demapper takes the word
   * - ``scan_en``
     - in
     - 1
     -
     - east
     - scan shift enable, also the clock gates' test enable
   * - ``scan_mode``
     - in
     - 1
     -
     - east
     - test mode: reset synchronizers bypassed, macros deselected
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     -
     - east
     - chain inputs (chain 0 is the ``afe_clk`` chain)
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     -
     - east
     - chain outputs, tied low in the RTL and connected in layout

``scan_en`` and ``scan_mode`` are held low in functional use.

Resets
------

.. list-table::
   :header-rows: 1

   * - Event
     - AFE side
     - Core side
     - Ports
   * - ``afe_rst_n`` low
     - FIFO write side, lost counter and ``afe_ready`` cleared
     - FIFO read side and the resampler's delay line emptied, NCO kept,
       tones undisturbed
     - ``afe_ready`` low until the handshake completes, gap in
       ``fft_smp_valid``
   * - ``core_rst_n`` low
     - write pointer cleared, lost counter kept
     - everything cleared, then the 1,024-cycle sweep
     - ``fft_tone_ready``, ``fft_smp_valid``, ``dm_valid`` low through reset
       and sweep, ``afe_ready`` low until the handshake completes, at most 5
       ``afe_clk`` edges after ``core_rst_n`` is released, during the sweep

``afe_ready`` is cleared asynchronously when ``core_rst_n`` is asserted, at
any time relative to ``afe_clk``. A sample offered at that edge is
discarded, and it may or may not be counted as lost.

Reset values of the registers below apply after ``core_rst_n``.

Configuration words
-------------------

A word with ``fft_tone_config`` high is a configuration word. Bits 31:28 of
``fft_tone_data`` are the opcode. ``fft_tone_index`` carries the tone index
where the opcode uses one. Unused bits are ignored, and so is an unknown
opcode, which takes a slot and produces nothing.

.. list-table::
   :header-rows: 1

   * - Opcode
     - Name
     - Fields
     - Effect
   * - 0x0
     - NOP
     -
     - none
   * - 0x1
     - TABLE
     - index k, bits 3:0 bit load, bits 7:4 weight
     - writes tone k's bit load and weight
   * - 0x2
     - GAINS
     - bits 4:0 ``kp``, bits 12:8 ``ki``
     - loop gain shifts, from the next solve
   * - 0x3
     - STEP
     - bits 3:0 ``step``
     - LMS step shift, for tones accepted after it
   * - 0x4
     - READ
     - index k
     - returns tone k's error average as a status word in its place
   * - 0x5
     - LOOP
     - bit 0 ``enable``
     - loop enable, from the next solve

.. list-table:: Registers
   :header-rows: 1

   * - Register
     - Width
     - Reset
     - Set by
   * - ``kp``
     - 5
     - 4
     - GAINS
   * - ``ki``
     - 5
     - 14
     - GAINS
   * - ``step``
     - 4
     - 6
     - STEP
   * - ``enable``
     - 1
     - 1
     - LOOP
   * - NCO phase mu
     - 32
     - 0
     - loop only
   * - rate f
     - 24
     - 0
     - loop only
   * - rotation theta
     - 32
     - 0
     - loop only
   * - symbol count
     - 12
     - 0
     - counts solves

Status words
------------

Status words leave on the demapper link with ``dm_status`` high,
``dm_bits`` zero and the fields below. Bits 31:28 of ``dm_data`` give the
kind.

.. list-table::
   :header-rows: 1

   * - Word
     - ``dm_data``
     - ``dm_index``
     - ``dm_last``
   * - Error average (answer to READ)
     - 31:28 = 0x4, 15:0 = the average (u16.12)
     - k
     - 1
   * - Symbol 0, header
     - 31:28 = 0x1, 27:16 = symbol count, 2 = D below minimum, 1 = W below
       minimum, 0 = correction applied
     - 0
     - 0
   * - Symbol 1
     - delta, s32
     - 1
     - 0
   * - Symbol 2
     - rate f, sign-extended to 32 bits
     - 2
     - 0
   * - Symbol 3
     - 31:28 = 0x2, 8 = rate clipped, 7:0 = lost AFE samples (count mod
       256)
     - 3
     - 1

The symbol count in the header counts from 0 after the core reset and is
the count before this solve. "Correction applied" is ``valid and enable``.
The lost count is the AFE side's counter as last synchronized. The core
takes the count only while the reset handshake is complete, so a packet
sent during an AFE reset's handshake carries the count from before that
reset. "Rate clipped" is 1 when this solve applied a correction and the
integrator's sum lay outside the 24-bit range of f. Its exact rule, the
cycle at which it is taken and its reset are given in the specification
(*Tavira-TR specification*, section Loop filter, Rate clipped). Bits that
the table doesn't list are zero.

Ordering and contention
-----------------------

Where two requests meet on one address or resource the outcome is fixed as
follows.

.. list-table::
   :header-rows: 1

   * - Case
     - Outcome
   * - Two tones of the same index in flight
     - The later one waits in the issue stage until the earlier one has
       written back, then reads the updated coefficient and error average.
       Every later word waits behind it.
   * - Tones ``2m`` and ``2m+1`` (one error-average word)
     - Each read sees every update of the other half made by a tone
       accepted earlier. Where a read would meet the other half's write in
       one cycle, the reader waits one cycle.
   * - TABLE write against tones in flight
     - Tones accepted before the TABLE word use the old entry, tones after
       it the new one.
   * - STEP against tones in flight
     - Tones accepted before it update with the old step, tones after it
       with the new one.
   * - GAINS or LOOP during a symbol
     - Used by the next solve: the solve of the current symbol if accepted
       before its last tone.
   * - READ against tone traffic
     - The answer is the average after every tone accepted before the READ,
       and none after it, and leaves in the READ's place among the tones.
   * - Symbol status packet against tones
     - Leaves after the symbol's last tone (and any word accepted before
       it) and before every word of the next symbol.
   * - Demapper back-pressure
     - Words wait in the output FIFO. The FFT tone link is held by
       ``fft_tone_ready`` before the FIFO can overflow, so no word is lost,
       repeated or reordered.
   * - FFT sample back-pressure
     - The resampler stops taking input. Samples wait in the input FIFO,
       and AFE samples are lost only once it is full.
   * - AFE sample while ``afe_ready`` is low
     - Lost, and counted.
   * - Tone index repeated within a symbol
     - Each pass is equalized and updated in order, and each is counted by
       the estimator.
   * - Tone absent from a symbol
     - Its coefficient is unchanged. The counter-rotation applies to the
       tone on every pass, so it sees the whole accumulated rotation when
       it comes back.
   * - Words offered during reset, sweep or the hold after the last tone
     - Not taken (``fft_tone_ready`` low).

Timing of the links
-------------------

Cycles count from the rising edge that accepts a word (cycle 0); an output
seen high after edge n is in cycle n. With no back-pressure and no hazard,
an equalized tone is offered (``dm_valid`` high) in cycle 9 at the latest.
After a symbol's last tone is accepted, ``fft_tone_ready`` is low until the
NCO's new delay and the new rotation are in effect, and high again in cycle
36 at the latest. Without contention the NCO takes the correction at the
edge 30 cycles after the last tone's acceptance, 5 cycles before
``fft_tone_ready`` rises, and an output is offered on ``fft_smp_data`` in
cycle 9 counted from the edge of its NCO step when no earlier output waits.
A symbol of 2,048 tones offered back to back with the demapper always ready
takes at most 2,100 cycles from the first acceptance to the last tone's
departure. With the FIFO never empty, the FFT always ready and the loop at
rest (f = 0, no jump), 4,096 samples leave in at most 4,140 cycles,
measured in simulation with ``afe_clk`` faster than ``core_clk``, so that
the FIFO never empties.
