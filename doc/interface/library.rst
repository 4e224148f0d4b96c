State library interface
=======================

``wsu_library`` is the state library subsystem in the top. It serves the four
lanes' restore and write-back ports, the host's library and schedule
commands, and the MBIST engine's access to its six macros. All ports are in
the ``clk`` domain and are sampled on its rising edge. Lane ``L`` uses bits
``L`` of the one-bit vectors, ``8L+7:8L`` of the byte vectors and
``640L+639:640L`` of the state vectors.

Ports
-----

.. list-table::
   :header-rows: 1

   * - Port
     - Dir
     - Width
     - Description
   * - ``clk``, ``reset``, ``scan_en``
     - in
     - 1 each
     - core clock, synchronous reset (high), scan shift enable
   * - ``slot_strobe``, ``slot_index``
     - in
     - 1, 8
     - slot strobe and index, registered at the top's pins
   * - ``lane_slot_start``
     - out
     - 4
     - one-cycle slot start to every enabled lane
   * - ``lane_restore_valid``, ``lane_restore_source``, ``lane_restore_state``
     - out
     - 4, 32, 2560
     - restore request, held until acknowledged
   * - ``lane_restore_ack``
     - in
     - 4
     - one-cycle restore acknowledge
   * - ``lane_wb_valid``, ``lane_wb_source``, ``lane_wb_state``, ``lane_wb_status``
     - in
     - 4, 32, 2560, 32
     - write-back request, held until acknowledged
   * - ``lane_wb_ready``
     - out
     - 4
     - one-cycle write-back acknowledge
   * - ``lane_busy``, ``lane_waiting``
     - in
     - 4, 4
     - the lanes' ``stat_busy`` and ``stat_waiting``
   * - ``cfg_lane_enable``, ``cfg_frame_length``, ``cfg_next_slot``
     - in
     - 4, 8, 8
     - shadow registers, frame length 0 means 256
   * - ``cfg_commit``
     - in
     - 1
     - one-cycle pulse after every configuration commit
   * - ``host_cmd_valid``, ``host_cmd_op``, ``host_cmd_index``, ``host_cmd_data``
     - in
     - 1, 2, 8, 640
     - host command, held with its data until done
   * - ``host_cmd_done``, ``host_read_data``
     - out
     - 1, 640
     - one-cycle done pulse, read data valid from done to the next done
   * - ``prefetch_invalidate``
     - in
     - 1
     - one-cycle pulse at the end of an MBIST run
   * - ``stat_idle``, ``stat_miss_count``, ``stat_resend_count``, ``stat_wb_count``, ``stat_wb_status``
     - out
     - 1, 16, 16, 16, 32
     - status, see the specification
   * - ``bist_select``, ``bist_req``, ``bist_write``, ``bist_addr``, ``bist_wdata_bit``
     - in
     - 1, 1, 1, 8, 1
     - MBIST access to all six macros at once, data bit replicated
   * - ``bist_rdata_library``, ``bist_rdata_schedule``
     - out
     - 640, 32
     - read data of the five library macros and of the schedule macro

Every lane port is driven from a register on the top side and registered on
entry to the top side.

Rules for the lanes
-------------------

The protocol holds only if every lane keeps these rules, which the lane
partition implements.

* A request (``restore_valid`` or ``wb_valid``) is held with its data until
  the one-cycle acknowledge. The requester drops it in the cycle after it sees
  the acknowledge, and it is low for at least one cycle before the next
  request. The responder takes a new request only after it has seen the old
  one low.
* A lane acknowledges every restore. It loads the restore register only while
  it holds a slot whose passes have not started, and drops any other restore.
* ``stat_waiting`` is high from the slot start of a slot that must wait behind
  a busy slot until that slot has loaded its state. It is set no later than
  the restore acknowledge of that slot, and it stays high after the previous
  slot ends until the waiting slot has loaded its restored state at the start
  of pass 1. Every restore acknowledged while it is high is used by that slot.
* A write-back carries the source that the lane's restore carried.

Restore latency
---------------

With the prefetch hit, ``lane_slot_start`` and ``lane_restore_valid`` are high
at the lane port 3 cycles after ``slot_strobe`` at the top's pin, for all four
lanes at once. On a miss the slot start keeps that timing, and the first
missing lane's restore comes 10 cycles after the pin strobe, each further one
a cycle later.

Where requests meet
-------------------

.. list-table::
   :header-rows: 1

   * - Requests
     - Outcome
   * - Two write-backs to one source
     - Applied in arrival order at the top's input registers. Write-backs that
       arrive in the same cycle are applied in lane order, so the higher
       lane's state stays.
   * - Write-back and host write to one source
     - Applied in grant order. A write-back that is waiting when the host
       command is registered goes first, so the host's state stays only if it
       is granted after every such write-back.
   * - Host read and a write to the same source
     - The read returns the library entry at its grant.
   * - Prefetch read and a write to its source
     - The buffer ends with the written state, whether the write comes before
       the read, during it, or after it but before the restore is loaded.
   * - Write after the restore is sent but before it is taken
     - The restore at the port does not change. After the acknowledge the
       source is read again and the restore is sent again with the new
       state.
   * - Two lanes with one source in one slot
     - Both restore the same state. Their write-backs follow the first row.
   * - Early strobe (slot strobed while the lane's previous slot runs)
     - The lane acknowledges the restore and raises ``stat_waiting``. Every
       write to the source until the waiting slot starts is resent. The lane's
       own write-back to that source is resent before its acknowledge.
   * - Third strobe before a waiting slot starts
     - The waiting slot is dropped by the lane, and the top releases its
       buffer and serves the new slot, usually by a demand fetch.
   * - Write by another lane or the host shortly before a waiting slot starts
       (3 cycles, or 8 if it lands before the restore is acknowledged)
     - Reaches the library but not that slot, since the resend is still on its
       way. The lane drops the late resend.
   * - Schedule write to a slot while that slot's demand fetch reads its row
     - Order free. The slot uses the row that the read returns, and its
       restore source says which.
   * - ``cfg_commit`` or a schedule write while prefetch reads are in flight
     - Buffers not yet strobed are dropped and refetched for the slot that
       a commit predicts. Read data for a dropped tag is discarded.
   * - ``reset`` (core alone)
     - Restores, write-backs and host commands in flight are dropped. The
       library and schedule keep their contents, and every buffer is empty.
       A lane write-back that is not acknowledged before the reset is lost.
   * - MBIST and any request
     - MBIST starts only when ``stat_idle`` is high. Requests made while
       ``bist_select`` is high wait until it falls.
