Lane interface
==============

``wsu_lane`` is one lane partition. Every input except ``clk``, ``rst_n``,
``test_mode``, ``scan_en`` and ``scan_in`` is captured in a register before
use (``cap_valid`` also feeds the ready register, see below), and every
output except ``scan_out`` is driven from a register. Cycle 0
below is the cycle in which an input is high at the port, so the lane sees it
in cycle 1. The rules inside the lane are in ``spec/lane_control.rst``.

Ports
-----

.. list-table::
   :header-rows: 1
   :widths: 22 6 6 66

   * - Port
     - Dir
     - Width
     - Behaviour
   * - ``clk``
     - in
     - 1
     - core clock, 714 ps
   * - ``rst_n``
     - in
     - 1
     - core reset, active low, asynchronous at the pin, at least 4 cycles
       (see Reset)
   * - ``cap_valid``
     - in
     - 1
     - a beat is offered
   * - ``cap_ready``
     - out
     - 1
     - high from cycle 2 after an accepted ``slot_start`` until the slot's
       64th beat is taken, low otherwise. A beat is taken in a cycle with both
       ``cap_valid`` and ``cap_ready`` high. ``cap_valid`` reaches the ready
       register through one gate, so that ``cap_ready`` falls in the cycle
       right after the 64th beat
   * - ``cap_data``
     - in
     - 640
     - twenty T/2 samples, in the capture-beat format
   * - ``slot_start``
     - in
     - 1
     - one-cycle pulse that opens a slot. Ignored while ``cfg_enable`` or
       the registered ``bist_select`` says so (see Outcomes)
   * - ``restore_valid``
     - in
     - 1
     - restore request, held with its data until ``restore_ack``
   * - ``restore_source``
     - in
     - 8
     - source tag of the restored state
   * - ``restore_state``
     - in
     - 640
     - restored state word
   * - ``restore_ack``
     - out
     - 1
     - one-cycle acknowledge, in cycle 2 after the request is first high
   * - ``wb_valid``
     - out
     - 1
     - write-back request, held with its data until ``wb_ready``, low in the
       cycle after ``wb_ready`` is registered
   * - ``wb_ready``
     - in
     - 1
     - one-cycle acknowledge of the write-back. Ignored while ``wb_valid`` is
       low
   * - ``wb_source``
     - out
     - 8
     - the tag latched with the slot's restore
   * - ``wb_state``
     - out
     - 640
     - refined state word
   * - ``wb_status``
     - out
     - 8
     - status byte of the slot, also in the state's flag bits
   * - ``cfg_enable``
     - in
     - 1
     - lane enable, sampled every cycle
   * - ``cfg_seq_taps``, ``cfg_seq_seed``, ``cfg_seq_long``
     - in
     - 8, 8, 1
     - preamble LFSR taps, seed and length (0: 127, 1: 255)
   * - ``cfg_avg_log2``
     - in
     - 2
     - log2 of the periods averaged, limited so that K x L is at most 625
   * - ``cfg_threshold``
     - in
     - 16
     - detection threshold on the correlator's 16-bit peak segment power
   * - ``cfg_gains``
     - in
     - 240
     - twelve gain entries, four steps of each pass
   * - ``cfg_cold_phase``, ``cfg_cold_freq``, ``cfg_cold_tap``
     - in
     - 16, 16, 14
     - cold-start timing phase, carrier frequency and centre tap
   * - ``stat_busy``
     - out
     - 1
     - a slot is active: high from cycle 2 after an accepted ``slot_start``
       and low from the cycle in which its ``stat_slot_done`` pulses, unless
       a waiting slot takes over
   * - ``stat_waiting``
     - out
     - 1
     - a slot waits behind the busy one, from cycle 2 after its
       ``slot_start``. It stays high after the slot ahead ends, until the
       waiting slot has loaded its restored state for pass 1
   * - ``stat_slot_done``
     - out
     - 1
     - one-cycle pulse when a slot ends, by write-back accepted or no
       detection
   * - ``stat_detect``
     - out
     - 1
     - outcome of the last ended slot, updated with ``stat_slot_done``
   * - ``stat_overrun``
     - out
     - 1
     - one-cycle pulse for each slot dropped by a later ``slot_start``
   * - ``stat_peak_lag``
     - out
     - 5
     - peak lag (0 to 31) of the last window searched, updated with
       ``stat_slot_done``
   * - ``bist_select``
     - in
     - 1
     - hands the banks to the MBIST engine
   * - ``bist_start``
     - in
     - 1
     - a rising edge starts March C- (see MBIST)
   * - ``bist_done``
     - out
     - 1
     - low while a run is in progress, high after it until the next start
   * - ``bist_fail``
     - out
     - 10
     - one bit per bank, set by a mismatch, cleared at the next start
   * - ``test_mode``
     - in
     - 1
     - holds the banks idle in scan test
   * - ``scan_en``
     - in
     - 1
     - scan shift, and the test enable of the bank clock gates
   * - ``scan_in``, ``scan_out``
     - in, out
     - 40, 40
     - scan chains. ``scan_out`` is tied low in the RTL, and the chains are
       stitched in the layout flow

After reset every output is 0. ``wb_state``, ``wb_source`` and
``wb_status`` are valid only while ``wb_valid`` is high.

Slot operation
--------------

A normal slot, with the lane enabled and idle:

* Cycle 0: ``slot_start``. From cycle 2 ``cap_ready`` is high.
* The top raises ``restore_valid`` within 4 cycles of the strobe. The lane
  acknowledges it 2 cycles later.
* The source offers the 64 preamble beats. The lane takes a beat in every
  cycle that offers one while ``cap_ready`` is high, so a source offering a
  beat every cycle is never stalled (20 samples a cycle). ``cap_ready`` falls
  in the cycle after the 64th beat is taken.
* The passes run (``stat_busy`` high), and the lane raises ``wb_valid``. The
  top pulses ``wb_ready``, and ``wb_valid`` falls two cycles later.
* ``stat_slot_done`` pulses with ``stat_detect`` = 1 in the cycle in which
  ``wb_valid`` falls.

The last write-back is accepted within 2,100 cycles of ``slot_start`` when
the preamble starts within 16 cycles of the strobe and the top acknowledges
within 8 cycles (see the budget in ``spec/lane_control.rst``).

A slot with no detection in either window ends with ``stat_slot_done`` and
``stat_detect`` = 0, and no write-back.

Outcomes where requests meet
----------------------------

.. list-table::
   :header-rows: 1
   :widths: 35 65

   * - Case
     - Outcome
   * - ``slot_start`` while a slot is in its passes or write-back
     - A second slot opens and captures into the other half (``cap_ready``
       as for a normal slot). It waits (``stat_waiting`` high) and becomes
       active when the first slot ends. The running slot's replay pauses for
       each capture write, so it finishes up to 64 cycles later. Its pass 1
       repeat and its write-back keep its own restored state, tag and count,
       whatever the second slot's restore carries.
   * - ``slot_start`` as a slot ends
     - A ``slot_start`` two cycles before ``stat_slot_done`` or later (for a
       write-back, in the cycle of ``wb_ready`` or later) finds the slot
       ended. It opens a slot of its own, and a slot that waited behind the
       ended one is dropped with one ``stat_overrun`` pulse, in whose cycle
       ``stat_waiting`` is still high.
   * - ``slot_start`` while a slot has not loaded its state (capturing,
       without its restore, or preparing after a wait)
     - That slot is dropped with one ``stat_overrun`` pulse, and the new slot
       takes its place in the other half. Beats already taken for the dropped
       slot are discarded. With its restore in, a slot that did not wait is
       dropped by a ``slot_start`` up to 3 cycles after its 64th beat is
       taken, and a slot that waited up to 33 cycles after the
       ``stat_slot_done`` of the slot ahead (65 at L = 255). A later
       ``slot_start`` finds the slot in its passes.
   * - ``slot_start`` while a slot waits behind a busy one (a third strobe)
     - The waiting slot is dropped with one ``stat_overrun`` pulse, and the
       new slot captures into the same half and waits in its place.
   * - ``restore_valid`` again while a slot waits
     - Acknowledged. A restore that first rises in or after the cycle of the
       waiting slot's ``slot_start`` and whose ``restore_ack`` comes in a
       cycle with ``stat_waiting`` high replaces that slot's restore
       register, also after the slot ahead has ended, and the last one is
       used. A restore acknowledged after ``stat_waiting`` has fallen is
       discarded.
   * - ``restore_valid`` first high before a ``slot_start``
     - The restore belongs to the slot open before the strobe, and is lost if
       the strobe drops that slot. The new slot never uses it.
   * - ``restore_valid`` while no slot is open (before any ``slot_start``,
       after pass 1 has started, or after a reset)
     - Acknowledged and discarded. The top must not send a slot's restore
       before its strobe.
   * - ``restore_valid`` in the same cycle as ``slot_start``
     - Latched for that slot.
   * - ``restore_valid`` held after its acknowledge
     - Not taken again. The lane takes a new request only after it has seen
       ``restore_valid`` low for a cycle, or after a lane reset.
   * - ``cfg_enable`` falls during a slot
     - The slot runs to its end, write-back included. A waiting slot is then
       dropped without status. ``slot_start`` is ignored while
       ``cfg_enable`` is low.
   * - ``cfg_*`` changes during a slot
     - The slot keeps the configuration it took when it became active.
   * - ``wb_ready`` while ``wb_valid`` is low
     - Ignored.
   * - ``bist_start`` edge while the lane is enabled, busy, waiting or
       without ``bist_select``
     - Ignored. No run starts, and ``bist_done`` and ``bist_fail`` keep
       their values.
   * - ``slot_start`` while ``bist_select`` is high
     - Ignored.
   * - ``bist_select`` raised while a slot is active or waiting
     - Not allowed. The banks go to the MBIST engine at once, so the slot's
       window and its replay are lost. The top raises ``bist_select`` only
       with every lane disabled and idle.
   * - ``rst_n`` alone in the middle of a slot
     - Every slot is dropped with no write-back and no status, capture
       stops, and ``wb_valid`` and ``cap_ready`` fall. A ``wb_ready`` or a
       held ``restore_valid`` arriving afterwards is handled as in the rows
       above (ignored, or acknowledged and discarded).

Reset
-----

``rst_n`` must be low for at least 4 cycles. Let edge 1 be the first rising
edge of ``clk`` that samples it low:

* every output holds its reset value from edge 4 on,
* while the lane is in reset no port takes a transfer: ``cap_ready``,
  ``restore_ack`` and ``wb_valid`` stay low, and ``slot_start`` and
  ``bist_start`` are ignored.

Let edge 1 be the first edge that samples ``rst_n`` high again. The lane
takes its inputs from edge 4 on, so ``slot_start`` is first accepted in the
cycle that ends at edge 4. A ``bist_start`` that is high when the reset ends
must fall and rise again to start a run.

MBIST
-----

MBIST runs only while ``bist_select`` is high, ``cfg_enable`` is low and the
lane has no slot. A rising edge of ``bist_start`` then starts March C- on all
ten banks. With cycle 0 the cycle in which the rising edge of ``bist_start``
is at the port, ``bist_done`` falls in cycle 2 and rises in cycle 1,283.
``bist_fail`` bit ``k`` is set if bank ``k`` read a wrong word. If
``bist_select`` falls during a run, the run stops and ``bist_done`` stays low
until the next start.
