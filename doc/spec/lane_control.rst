Lane control
============

The lane's control units are the capture buffer (``lane_buffer``), the
preamble correlator (``lane_correlator``), the slot sequencer
(``lane_sequencer``) and the MBIST engine (``lane_bist``). Together with the
four DSP units of ``spec/lane_datapath.rst`` they make up ``wsu_lane``. The
buffer holds two preamble windows, the correlator finds where the preamble
starts, and the sequencer replays the window through the DSP units in up to
four passes and writes the refined state back to the top. The port behaviour
is in ``interface/lane.rst``. This note gives the rules inside the lane that
the lane testbench and the reference model need.

W is the replay width (``REPLAY_WIDTH``, 1 to 3, 2 by default). Cycle numbers
count rising edges of ``clk``. Sample and symbol indices count from the first
sample of the captured window.

Capture buffer
--------------

Banks
~~~~~

The buffer is ten ``sram_128x64`` banks. A window of 640 symbols (1,280 T/2
samples, 64 beats) fills one half of every bank. Symbol ``s`` of the window
in half ``h`` is stored in bank ``s mod 10`` at row ``s div 10 + 64h``. A bank
word holds the symbol's two T/2 samples, the earlier one in bits 31:0, each in
the capture-beat sample format of ``interface.rst``. Beat ``b`` of a window
therefore writes row ``b + 64h`` of all ten banks at once, bank ``k`` taking
bits ``64k+63:64k`` of the beat.

Capture
~~~~~~~

* The beat taken at the port is held in the capture input register and a
  second register, and is written two cycles after it was taken.
* A capture write uses all ten banks, so it always has priority. A replay read
  that would fall in the same cycle is held back one cycle, and the replay
  stream simply has no beat in that cycle (``replay_valid`` low).
* Each slot captures into one half. A slot that starts while no slot is
  replaying takes the half other than the one last captured. A slot that
  starts while another slot is replaying takes the half that the replaying slot
  does not read.
* Capture ends after the 64th beat. The window is then complete three cycles
  after that beat was taken at the port.

Replay
~~~~~~

A pass reads the symbols from a start symbol ``a`` to the end of the window,
W consecutive symbols a cycle. Symbols ``a+Wj`` to ``a+Wj+W-1`` form replay
beat ``j``, and a pass has ``floor((640 - a) / W)`` beats, so the last W-1
symbols of the window may be left out. Replay addresses therefore never leave
the half that the slot captured (checked by an assertion).

The W symbols of a beat lie in W different banks. Each bank gets the row of
the symbol that falls in it, and the beat's symbols are picked from the bank
outputs by W ten-to-one multiplexers. The SRAM access, the multiplexer and the
wire to its register must fit in one cycle, so the bank addresses are set from
a register and the multiplexer output is registered:

.. list-table::
   :header-rows: 1

   * - Cycle
     - Step
   * - n
     - bank rows and multiplexer selects computed from the symbol address
   * - n+1
     - rows in the address register, bank access at the end of the cycle
   * - n+2
     - bank outputs through the multiplexers into the replay register
   * - n+3
     - beat on ``replay_data``, ``replay_valid`` high

``replay_data`` carries symbol ``a+Wj+w`` in bits ``64w+63:64w``, earliest at
the LSB. ``replay_first`` and ``replay_last`` mark beats 0 and the last beat of
the pass.

Correlator
----------

Preamble sequence
~~~~~~~~~~~~~~~~~

The preamble is an m-sequence ``c[n]`` of length L = 127 (``cfg_seq_long`` =
0, m = 7 stages) or L = 255 (``cfg_seq_long`` = 1, m = 8 stages), repeated
over the 640 symbols of the window from the preamble start. It comes from a
Fibonacci LFSR:

* ``c[n] = cfg_seq_seed[n]`` for n = 0 to m-1,
* ``c[n+m]`` = XOR of ``c[n+i]`` over every i from 0 to m-1 with
  ``cfg_seq_taps[i]`` = 1.

Bit 7 of ``cfg_seq_taps`` and ``cfg_seq_seed`` is unused for L = 127. The
seed must not be zero, and the taps must give an m-sequence. Two examples
checked for full length are ``8'h41`` (L = 127, ``c[n+7] = c[n+6] ^ c[n]``)
and ``8'h71`` (L = 255, ``c[n+8] = c[n+6] ^ c[n+5] ^ c[n+4] ^ c[n]``).

Preamble symbol ``n`` is ``X = (1-2c[n])(3+3j)`` and
``Y = (1-2c[(n + L div 2) mod L])(3-3j)`` at the amplitude that
``spec/lane_datapath.rst`` fixes for the 16QAM corner points.

Correlation
~~~~~~~~~~~

Let ``sx[n] = 1 - 2c[n]`` and ``sy[n] = 1 - 2c[(n + L div 2) mod L]``. The
correlator uses the upper seven bits of each component, ``v = x >> 1``
(arithmetic shift), of the four signed 8-bit components ``XI``, ``XQ``,
``YI`` and ``YQ`` of each T/2 sample. For lag ``l`` the term of symbol ``n``
and component ``XI`` is ``sx[n] vXI[l+2n]``, and likewise with ``sx`` for
``XQ`` and ``sy`` for ``YI`` and ``YQ``. A negated -64 is taken as 63, so
every term lies in -64 to 63.

As in the "Correlator" and "Averaging Block" sections of "Implementation of
FPGA based Channel Sounder for Large scale antenna systems using RFNoC on USRP
Platform", the correlation only selects signs and the periods are averaged
by a power-of-two shift. The terms are summed coherently over segments of 16
symbols, which keeps detection at large carrier offsets. Segment ``s``
holds symbols ``16s`` to ``16s+15`` of the span ``n = 0`` to ``KL - 1``, so
the last segment of the span is shorter (``KL mod 16`` is 15, 14 or 12). For
each lag, segment and component:

* ``S`` is the sum of the segment's terms (at most 1,024 in magnitude),
* ``M = |S| >> 4``, from 0 to 64.

The lag's power adds ``M^2 >> 3`` of the four components over every segment
and is averaged over the periods by a shift:

* ``E(l) = sum over segments and components of (M^2 >> 3)``,
* ``Q(l) = E(l) >> log2(K)``.

K is ``2^cfg_avg_log2`` with two limits, so that K x L stays at most 625: a
value of 3 counts as 2 (K = 4), and with L = 255 a value of 2 or 3 counts as 1
(K = 2). The products used are 127, 254, 508, 255 and 510 symbols, so there
are at most 32 segments and ``Q`` is at most 32,768.

The peak is the smallest lag whose ``Q`` is the largest of the 16. The window
is detected when ``Q(peak) >= cfg_threshold``, so a threshold of zero always
detects. A clean preamble of amplitude ``a`` per component at its own lag
gives ``M = (a >> 1)`` in every full segment, so ``Q`` is close to
``4 ((a >> 1)^2 >> 3) KL / (16 K)``. For the corner points at (48, 48) the
model gives 2,272 at L = 127 (K = 4) and 4,574 at L = 255 (K = 2). Random
16QAM payload at the same level gave at most 81 and 173 over 20 windows, and
a threshold near a tenth of the clean peak (250 at L = 127, 500 at L = 255)
separates the two.

Windows
~~~~~~~

The two search windows are fixed: lags 0 to 15 and lags 16 to 31. Window 1 is
replayed from symbol 8 (sample 16) with its 16 lags counted from there, so
both windows use the same hardware. The terms of lag ``l`` use samples up to
``l + 2(KL - 1)``, at most 1,049, which both windows' passes cover at every W.

Pass 1 searches the window that holds the restored integer offset (window 1
when the offset is 16 or more). If it finds no peak at or above the threshold,
pass 1 is repeated once on the other window. The correlator runs only in
pass 1 and its repeat.

Sign sequences
~~~~~~~~~~~~~~

The X signs come from an LFSR started at the seed. The Y signs come from a
second LFSR started ``L div 2`` steps ahead. That start state is computed when
the slot becomes active, two steps a cycle, so it takes about 34 cycles at
L = 127 and 66 at L = 255. For a slot that did not wait this runs while the
window is captured and costs nothing.

Structure and result timing
~~~~~~~~~~~~~~~~~~~~~~~~~~~

The 64 segment sums (16 lags, four components) are formed in parallel, each
adding the W terms of a replay beat in one stage (two at W = 3). Lags ``2m`` and
``2m+1`` form pair ``m``, which works on the symbols ``D(m)`` behind the
beat's first symbol, taking the even or odd samples of the beat. ``D(m)`` is
``m`` at W = 1 and 3, and ``m`` rounded up to even at W = 2, so that at W = 2
every segment ends on the last term of a beat. The pairs finish a segment in
turn, at most W of them in a cycle, and their magnitudes go to 8W squarers
that the pairs share over the cycles of a segment.

The correlator uses replay beats 0 to ``J``, where ``J`` is
``ceil((KL + D(7)) / W) - 1`` and ``D(7)`` is 7 at W = 1 and 3 and 8 at
W = 2. If beat ``J`` is taken at rising edge ``k``, ``result_valid`` is first
seen high at edge ``k + 25`` (``k + 26`` at W = 3). The pass has at least 37
beats after beat ``J`` at every W, so the result is ready before the pass
ends. The correlator acts on ``start`` one cycle after it, so it must not
be armed from the previous pass when ``start`` comes, and no replay beat may
arrive in the cycle of ``start`` or the next (both checked by assertions).
The sequencer meets both, since every pass outlasts beat ``J`` and the first
beat of a pass comes three cycles after ``start``.

Carrier offset
~~~~~~~~~~~~~~

A carrier offset ``f`` turns the preamble by ``f / 14 GBd`` of a turn each
symbol, which is 0.021 turns at 300 MHz, the largest offset the design must
handle. A segment of N symbols keeps the share
``(sin(pi f N) / (N sin(pi f)))^2`` of its power. With 16 symbols that is 67%
at 300 MHz, and with 32 symbols it is 15%, so 16 is the longest power of two
that keeps at least half the peak. The reference model gives these clean
peaks (amplitude 48, lag 6, K = 4 at L = 127 and K = 2 at L = 255):

.. list-table::
   :header-rows: 1

   * - Offset
     - ``Q(peak)``, L = 127
     - ``Q(peak)``, L = 255
   * - 0
     - 2,272
     - 4,574
   * - 25 MHz
     - 2,179
     - 4,387
   * - 50 MHz
     - 2,165
     - 4,365
   * - 100 MHz
     - 2,094
     - 4,238
   * - 300 MHz
     - 1,460
     - 2,941
   * - -300 MHz
     - 1,463
     - 2,929

The peak stays at its lag at every offset. Summing whole periods coherently
gave 9,072 at zero offset but only 89 at 100 MHz (L = 127, corner points at
96), below any usable threshold. The price of the short segments is a smaller
margin over data: random 16QAM at the corner level reaches about 4% of the
clean peak, against about 1% for whole periods.

Sequencer
---------

Slot life
~~~~~~~~~

A slot is opened by ``slot_start`` and goes through these states:

.. list-table::
   :header-rows: 1

   * - State
     - Left when
   * - active, preparing
     - window captured, restore received, Y start state ready, DSP idle
   * - passes
     - last pass rewound, or no detection in either window
   * - write-back
     - ``wb_ready`` seen
   * - waiting (only for a slot opened during another slot's passes)
     - the other slot ends: the waiting slot becomes active, preparing

The lane takes its configuration (every ``cfg_*`` input except ``cfg_enable``)
into slot registers when a slot becomes active. A waiting slot therefore runs
with the configuration present when it leaves waiting.

Restore register
~~~~~~~~~~~~~~~~

The restore register holds the source tag and the 640-bit state of the slot
that is open for restore. A slot is open from its ``slot_start`` until its
state is loaded into the DSP units at the start of pass 1. At most one slot is
open at a time. Every restore request is acknowledged, and its state and tag
replace the restore register if a slot is open. A request that arrives while
no slot is open is acknowledged and discarded. The slot cannot leave the
preparing state until at least one restore has been latched for it.

The register is read once per slot, at the first ``dsp_load``. The sequencer
then keeps the loaded state (taps, timing phase and rate, carrier phase and
frequency), the source tag, the valid bit and the refine count as the slot's
own copy. The repeat of pass 1 and the write-back take these from the copy and
never from the register, because a slot that opens behind this one during
pass 1 refills the register with its own restore.

Cold start
~~~~~~~~~~

If the valid bit (624) of the restored state is 0, the slot starts from the
cold-start values instead:

.. list-table::
   :header-rows: 1

   * - Field
     - Cold value
   * - tap 2 (XX centre) and tap 17 (YY centre), real part
     - ``cfg_cold_tap``
   * - every other tap part
     - 0
   * - timing phase
     - ``cfg_cold_phase``
   * - timing rate
     - 0
   * - carrier phase
     - 0
   * - carrier frequency
     - ``cfg_cold_freq``
   * - refine count
     - 0

Passes
~~~~~~

The timing phase's integer part ``o`` (bits 15:10, the offset in T/2 samples)
belongs to the sequencer. The fraction (bits 9:0) belongs to the DSP units.

.. list-table::
   :header-rows: 1

   * - Pass
     - Start symbol, ``start_odd``
     - Loops enabled
     - Gain entries
   * - 1
     - 8 x window, 0
     - timing
     - 0 to 3
   * - 1 repeated
     - 8 x other window, 0
     - timing
     - 0 to 3
   * - 2
     - ``o div 2``, ``o mod 2``
     - timing, equalizer, carrier
     - 4 to 7
   * - 3
     - ``o div 2``, ``o mod 2``
     - timing, equalizer, carrier
     - 8 to 11

Each pass goes as follows:

1. Before pass 1, ``dsp_load`` loads the restored (or cold) state into the DSP
   units. Before the repeat it loads the slot's own copy of that state again,
   so the repeat starts clean.
2. ``pass_begin`` is pulsed with ``start_odd``, the loop enables and the first
   gains, and the buffer starts the pass.
3. After the last replay beat the sequencer waits for ``dsp_idle``.
4. If pass 1 found no peak and the other window is untried, go to step 1 with
   the other window. If neither window detects, the slot ends here.
5. ``pass_rewind`` is pulsed, and the sequencer waits for ``dsp_idle`` again.
   The DSP units rewind each enabled loop by the symbols it processed, so the
   phases refer to the preamble start. No rewind is issued before pass 1.
6. The integer offset is updated from the peak lag ``l`` or from
   ``cur_sample_steps`` (``d``, signed), read after the rewind:

   * after a detecting pass 1: ``o = l`` when ``l - d`` is even, else
     ``l - 1``, or 1 when ``l`` is 0. This keeps the parity that the timing
     loop locked to, so symbol centres stay on the interpolator's grid.
   * after passes 2 and 3: ``o = o + d``.

   In both cases ``o`` is limited to 0 to 63 in whole symbols, so that it
   keeps the parity of the unlimited value: below 0 it becomes 0 or 1, and
   above 63 it becomes 62 or 63. A limited value sets the clamp flag. A limit
   to the nearest bound would start the next pass half a symbol away, between
   symbols, where the timing detector has its unstable point. After a limit
   at the low end the written state refers to preamble symbol 1 instead of
   symbol 0.

The sequencer ignores ``dsp_idle`` for four cycles after each replay beat and
from the cycle in which ``pass_rewind`` is raised, so the DSP units have that
long to lower it.

Gain schedule
~~~~~~~~~~~~~

``cfg_gains`` holds twelve 20-bit entries, entry ``e`` at bits
``20e+19:20e``, each ``{carrier_ki, carrier_kp, eq_mu, timing_ki,
timing_kp}`` from MSB to LSB. A gain is a right shift, and 4'hF means a gain
of zero. Pass ``p`` uses entries ``4(p-1)`` to ``4(p-1)+3`` in four steps.
Replay beat ``j`` of a pass belongs to step ``min(3, (W j) div 160)``, so the
steps start at pass symbols 0, 160, 320 and 480 (rounded up to a whole beat).
The gain outputs change in the cycle in which that beat is on ``replay_data``
and hold until the next change.

Write-back
~~~~~~~~~~

After pass 3 is rewound the sequencer packs the state in the positions of
``interface.rst`` and raises ``wb_valid`` with ``wb_source``, the tag of the
slot's own copy:

.. list-table::
   :header-rows: 1

   * - Field
     - Written value
   * - taps, timing rate, carrier phase, carrier frequency
     - ``cur_taps``, ``cur_timing_rate``, ``cur_carrier_phase``,
       ``cur_carrier_freq``
   * - timing phase
     - ``{o, cur_timing_phase[9:0]}``
   * - valid
     - 1
   * - refine count
     - restored count plus one, held at 127 (1 after a cold start)
   * - flags (639:632)
     - ``wb_status``

``wb_status`` is the status byte of the slot:

.. list-table::
   :header-rows: 1

   * - Bit
     - Meaning
   * - 0
     - preamble detected (1 on every write-back)
   * - 1
     - cold start, the restored valid bit was 0
   * - 2
     - pass 1 was repeated on the other window
   * - 3
     - the peak is in window 1 (lags 16 to 31)
   * - 4
     - the integer offset was limited after some pass
   * - 7:5
     - 0

With no detection in either window the slot ends with no write-back, so the
library keeps its state. The status outputs show the outcome (see
``interface/lane.rst``).

Slot overlap
~~~~~~~~~~~~

A ``slot_start`` that comes while a slot is busy opens a second slot, which
captures into the other half. What happens to the slots already there:

* A slot in its passes or write-back carries on. The new slot waits.
* A slot that has not loaded its state (a waiting slot, or an active slot
  still preparing) is dropped and ``stat_overrun`` pulses once. So a third
  strobe drops the waiting slot. The preparing cycle that decides the load
  still counts, because the new slot's restore would be written on the edge
  that the load reads. At the port, with the restore in, this is a
  ``slot_start`` up to 3 cycles after the slot's 64th beat is taken, or for
  a slot that waited up to 33 cycles after the ``stat_slot_done`` of the
  slot ahead (65 at L = 255).

While a slot waits it is the open slot, so every restore resend replaces its
restore register. When the slot ahead ends (write-back accepted or no
detection) the waiting slot becomes active, provided the lane is still
enabled. A waiting slot found with ``cfg_enable`` low at that point is dropped
without status.

A slot that waited keeps ``stat_waiting`` high after it becomes active, until
its state is loaded at the start of pass 1. Its restore register stays open
for that time, which includes the Y start state. The top resends a write to
the slot's source only while it sees the flag, so a flag that fell when the
slot ahead ended would let the slot load an older state and later write it
back over the newer one.

Slot budget
~~~~~~~~~~~

The slot must finish (last write-back accepted) within 2,100 cycles of
``slot_start`` in the worst case, window repeat included. The worst case has
the preamble's first beat 16 cycles after the strobe, a miss on the first
window, the integer offset at 0 for passes 2 and 3, and the top taking 8
cycles to acknowledge the write-back. The datapath's drain (20 cycles from
the last beat to ``dsp_idle``) and rewind (12 cycles) are those of
``spec/lane_datapath.rst``. The sequencer's own steps are:

* last capture beat to the first replay beat of pass 1: 10 cycles (window in
  the banks after 3, ``dsp_load`` 3 later, ``pass_begin`` next, first beat 3
  after that),
* ``dsp_idle`` to the first beat of the repeated pass 1: 6 cycles,
* ``dsp_idle`` to ``pass_rewind``: 2 cycles, and ``dsp_idle`` after the rewind
  to the next pass's first beat: 5 cycles,
* ``dsp_idle`` after the last rewind to ``wb_valid``: 2 cycles.

.. list-table::
   :header-rows: 1

   * - Cycle of (worst case)
     - W = 1
     - W = 2
     - W = 3
   * - last capture beat taken
     - 79
     - 79
     - 79
   * - pass 1, first and last beat (window 0)
     - 89, 728
     - 89, 408
     - 89, 301
   * - repeated pass 1, last beat (window 1)
     - 1,385
     - 749
     - 536
   * - pass 2, first beat
     - 1,424
     - 788
     - 575
   * - pass 3, last beat
     - 2,741
     - 1,465
     - 1,038
   * - ``wb_valid`` raised
     - 2,777
     - 1,501
     - 1,074
   * - write-back accepted
     - 2,785
     - 1,509
     - 1,082
   * - same, without the window repeat
     - 2,128
     - 1,168
     - 847

W = 1 misses the bound, by 28 cycles even without the repeat, so W is 2 or
3. At W = 2 the margin is 591 cycles. A slot that waits behind another is not
held to this bound, and the 64 capture writes of a waiting slot hold the
replaying slot back by up to 64 cycles.

MBIST
-----

``lane_bist`` tests the ten banks in parallel with March C-, one access a
cycle on every bank, N = 128 words:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
   * - 1
     - up
     - write 0
   * - 2
     - up
     - read 0, write 1
   * - 3
     - up
     - read 1, write 0
   * - 4
     - down
     - read 0, write 1
   * - 5
     - down
     - read 1, write 0
   * - 6
     - up
     - read 0

Data 0 is all zeros and data 1 all ones across the 64 bits. The run is 10N =
1,280 access cycles. Each bank has its own comparator, which checks the read
data in the cycle after the access. A mismatch sets that bank's
``bist_fail`` bit, which stays set until the next start.

A run starts on a rising edge of ``bist_start`` (as registered in the lane)
while ``bist_select`` is high and the lane is idle and disabled. During a lane
reset the edge detector's previous-value flop is loaded with the current
``bist_start`` level, so a level held high across a reset does not start a
run. ``bist_done`` falls when a run starts and rises when its last read has
been compared, and stays high until the next start (the cycles are in
``interface/lane.rst``). The banks leave MBIST holding data 0.

Reset
-----

``rst_n`` is synchronized in the lane by ``sync_2ff`` and registered once, so
the lane's synchronous reset is asserted from the third edge that samples
``rst_n`` low and released at the third edge that samples it high. ``rst_n``
must be low for at least 4 cycles. A reset clears every control register of
the lane: slot states, restore and write-back handshakes, capture and replay
counters, the correlator's state and results, the sequencer, the DSP units'
valid and loop state as their note says, the MBIST engine with ``bist_done``
and ``bist_fail``, and the status outputs. The banks, the restore register's
data and the replay data registers are not cleared. A reset aborts a slot
wherever it is, with no write-back and no status.
