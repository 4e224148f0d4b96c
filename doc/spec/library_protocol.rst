State library protocol
======================

The state library holds one 640-bit state per source in five 256x128 SRAMs
(macro ``m`` holds bits ``128m+127:128m``) behind a single port. At every slot
strobe each enabled lane must receive the state of the source that the
schedule names for it, and the lanes write refined states back while the host
may read or write any entry. ``wsu_library`` contains the library, the
schedule SRAM, the arbiter, four prefetch buffers, two write-back merges and
the registers on the top side of every lane port.

.. list-table::
   :header-rows: 1

   * - Module
     - Contents
   * - ``wsu_library``
     - slot strobe register, library data bus, status counters, the
       instances below
   * - ``wsu_library_array``
     - the five ``sram_256x128`` wrappers
   * - ``wsu_library_arbiter``
     - requester selection, write-back age matrix, access and landing stages
   * - ``wsu_library_buffer``
     - one lane's prefetch buffer, which also drives its restore port, with
       its tags, state and slot start register (four instances)
   * - ``wsu_library_host``
     - host command sequencing and the read-back register
   * - ``wsu_prefetch``
     - slot prediction, demand and prefetch jobs, schedule row requests
   * - ``wsu_schedule``
     - the ``sram_256x32`` wrapper and its own port sequencing
   * - ``wsu_wb_merge``
     - two lanes' write-back input registers, acknowledges, grant copies and
       the side's write bus (lanes 0 and 2, lanes 1 and 3)

Library port
------------

The port makes one access per cycle in three stages. In the grant cycle the
arbiter picks one requester from registered request state and the requester
marks itself granted. In the access cycle the port stage drives the macros
from registers, and a write updates the macros at the end of it. Read data
lands in the next cycle and is captured by the buffer or the read-back
register that asked for it.

Write data and read data share one 640-bit bus, ``library_data``. It carries
the write data in a write's access cycle and the macros' read data in a
read's landing cycle, and it is zero in every other cycle. It drives the
macros' data inputs, all four prefetch buffers and the host read-back
register. A buffer therefore takes one 640-bit bus in place of separate read
and write data, and the write-backs reach the library as one bus from each
side of the spine. The MBIST read data (``bist_rdata_library``) is taken from
the macros directly.

.. list-table::
   :header-rows: 1

   * - Priority
     - Requester
     - Access
   * - 1
     - demand read (a buffer whose slot has been strobed)
     - read
   * - 2
     - write-back, oldest first, same-cycle arrivals in lane order
     - write
   * - 3
     - prefetch read
     - read
   * - 4
     - host library command
     - read or write

Because a write in a landing cycle would meet the read data on the bus, the
arbiter never grants a write while a read is in its access cycle. If the
requester that the priorities choose is a write (a write-back or a host
write) and the access in progress is a read, nothing is granted in that
cycle. The next cycle has no access in progress, so the write is granted
then unless a demand read has arrived, which goes first as always. No lower
requester takes the empty cycle, so the order of grants is the one the
priorities give, and a write after a read costs one cycle. The assertion
``a_no_write_in_landing`` in ``wsu_library_arbiter`` checks that no write
access meets a landing, and ``a_no_read_data_in_write`` that the landing
picks of the data bus are clear in every write access. A macro's read data
therefore never reaches its own data input in a cycle that writes it, and
the functional constraints drop that timing path.

No requester starves. A lane has at most one write-back outstanding and
sends at most one per slot, and a strobe or a commit creates at most four
reads. A host command therefore waits for at most the accesses of one strobe
and four write-backs after its request is registered. That is 12 grants
(four demand reads, the four prefetch reads that follow the strobe, and
four writes), plus one read for each resend. An empty cycle comes only
directly after the grant of a read, and the first cycle of the wait may
follow a read granted before it, so there is at most one more empty cycle
than there are reads in the wait, nine here. The wait is therefore at most
21 cycles, plus two cycles for each resend (its read and the empty cycle
after it).

While ``bist_select`` is high the arbiter grants nothing, and requests wait.

Every library write is also presented to all four buffers in its access
cycle. A buffer whose source tag matches takes the write data at the end of
that cycle, unless it is ``ISSUED``. A read that lands and a later write to
its source come in different cycles, because of the empty cycle above, so
the buffer takes the read data first and the write data after it.

The bus is formed in ten groups of 64 bits, and every select is a registered
copy for its own group, so that no select, compare or state decode drives
all 640 bits:

* Each write-back merge registers its two lanes' grants once for each group
  and drives its side's write bus with the granted lane's state. The bus is
  zero while neither lane of the side writes.
* The arbiter registers the host write grant and the landing flag once for
  each group. ``library_data`` is the OR of the two side buses, the host data
  picked by the host copy and the macros' read data picked by the landing
  copy.
* The arbiter also registers its one-hot write grant (four lanes and the
  host) once for each group for the buffers. Each buffer compares its source
  tag with every requester's write source in the grant cycle and with its
  own read's source in the access cycle, and registers the results. A write
  hits a group of the buffer through that group's copy of the grant, and
  each group keeps its own registered copy of the state decode.

Prefetch buffers
----------------

Each lane has one buffer with a slot tag, a source tag, the state and two
flags: ``demand`` (its slot has been strobed, so it restores as soon as it is
full) and ``resend`` (a write to its source landed after its restore was
loaded).

.. list-table::
   :header-rows: 1

   * - State
     - Meaning
     - Leaves when
   * - ``EMPTY``
     - free
     - a job assigns it a slot and source
   * - ``NEED``
     - tagged, library read not granted
     - the arbiter grants its read
   * - ``FILLING``
     - read granted, data not landed
     - data lands with a matching source tag
   * - ``FULL``
     - holds the library value of its source
     - its slot is strobed, or a commit or invalidate drops it
   * - ``ISSUED``
     - drives its restore at the lane port, data frozen
     - the acknowledge returns
   * - ``HELD``
     - restore taken by a lane whose slot waits behind a busy slot
     - the lane's waiting flag is seen low, or a write to its source resends

A buffer loads ``library_data`` into a group when that group has a write hit
while the buffer is ``FILLING``, ``FULL`` or ``HELD``, or when its own read
lands while it is ``FILLING``. Otherwise the group keeps its data.

Read data lands only in a buffer that is still ``FILLING`` with the same
source, so a read that was overtaken by a new tag is dropped. With the
present job latencies a new tag cannot be granted its read before the old
read lands, so this check is a guard that no test can reach. A buffer is
refilled only once it is ``EMPTY``, which is after its lane has taken the
restore. A buffer in ``FULL``, ``NEED`` or ``FILLING`` whose slot has not been
strobed is dropped by ``cfg_commit``, by a host schedule write and by
``prefetch_invalidate``.

Slot strobe and restore
-----------------------

``slot_strobe`` and ``slot_index`` come registered from the top's pins and
are registered once more in the library. In the following cycle every enabled
lane's buffer is tested. A lane hits when its buffer is ``FULL`` with the
strobed slot as tag. The buffer state, restore valid and slot start
registers of every lane are loaded at the end of that cycle, so on a hit
``slot_start`` and ``restore_valid`` reach the lane port 3 cycles after the
strobe at the top pin. The limit is 4, and the assertion ``a_hit_latency``
in ``wsu_library_buffer`` checks the 3 cycles on every hit.

.. list-table::
   :header-rows: 1

   * - Buffer at the strobe
     - Action
   * - ``FULL``, tag is the strobed slot
     - restore now
   * - ``NEED`` or ``FILLING``, tag is the strobed slot
     - set ``demand``, restore when full
   * - ``HELD``
     - released (the lane drops its waiting slot), then treated as a miss
   * - anything else
     - miss: demand job for the strobed slot

The slot start pulse is sent to every enabled lane in the same cycle whether
the lane hits or misses, so that capture timing does not depend on the
library. On a miss the restore follows later. A demand job reads the
schedule row of the strobed slot, tags the missing buffers with ``demand``
set (waiting for any buffer that is still ``ISSUED``), and their reads go
first at the port. The first missing lane's restore reaches its port 10
cycles after the pin strobe and each further lane one cycle later.

After every strobe the prefetch job for the predicted slot
(``slot_index + 1``, or 0 when that is not below ``cfg_frame_length``) reads
that row and tags every enabled lane's buffer as soon as it is ``EMPTY``. A
``cfg_commit`` drops the unstrobed buffers and starts a prefetch job for
the slot that ``spec/top_control.rst`` gives for a commit. The demand job runs before a pending prefetch job.

A restore is a request held until a one-cycle acknowledge. After the
acknowledge, ``restore_valid`` is low for at least one cycle before any
further restore to that lane.

Resend to a waiting slot
------------------------

A restore is taken when its acknowledge reaches the top while the lane's
waiting flag is low. If the flag is high in that cycle the buffer goes to
``HELD`` and stays until the flag is seen low. A write to the source of a
``HELD`` buffer updates it and sends the restore again in the next cycle. An
``ISSUED`` buffer drives the lane port, so its data cannot change. A write to
its source sets ``resend``, and after the acknowledge the buffer reads its
source again as a demand read and sends that restore 4 cycles after the
acknowledge. We chose the read over a second 640-bit register per lane,
which would cost 2,560 flops and their load multiplexers. The top reads
the waiting flag as a level and never as an edge, because the acknowledge and
the flag cross the same registers and the flag can fall before the
acknowledge is taken.

The write-back acknowledge to a lane is held back while a restore to that
lane is outstanding, a resend is pending or its read is in progress. A lane
that waits with the source it is writing back therefore takes the resend of
its own write before it sees the acknowledge that ends its running slot.

Write-back merge and order
--------------------------

Each merge registers its two lanes' ``wb_valid``, ``wb_source``,
``wb_state`` and ``wb_status`` in every cycle, with no load enable. The lane
holds them from its valid until the acknowledge, and the merge uses them
only in that time. The
arbiter keeps a 4x4 age matrix. A write-back becomes a request in the cycle
after its valid is registered, and it is older than every request already
waiting and than every same-cycle arrival from a higher lane. The arbiter
grants the request that no waiting request is older than. The side's write
bus carries the granted lane's state in the access cycle, and the library
merges it into ``library_data`` (see Library port).

A write is acknowledged two cycles after its grant at the earliest. After the
acknowledge, the merge ignores ``wb_valid`` until it has seen it low.

Host commands
-------------

``host_cmd_valid`` is taken in the cycle after it is seen, unless the
previous command's done pulse has been given and valid has not yet been seen
low. Library commands go through the arbiter. Schedule commands go to the
schedule port, where the prefetch row reads have priority.

.. list-table::
   :header-rows: 1

   * - ``host_cmd_op``
     - Command
     - ``host_cmd_done``
   * - 0
     - library read of ``host_cmd_index`` into ``host_read_data``
     - 3 cycles after the grant
   * - 1
     - library write of ``host_cmd_data``, with snooping and resends
     - 2 cycles after the grant
   * - 2
     - schedule read into ``host_read_data[31:0]``, upper bits zero
     - 3 cycles after the grant
   * - 3
     - schedule write of ``host_cmd_data[31:0]``
     - 2 cycles after the grant

``host_read_data`` is valid from the done pulse until the next command's done
pulse. In the cycle after a schedule write's row is written, the library
drops the unstrobed buffers and restarts the prefetch job as ``cfg_commit``
does, so no buffer keeps a source from the old row.

Reset and MBIST
---------------

``reset`` clears every buffer, job, request, acknowledge and counter, and the
port stages, in one cycle. The SRAM contents and the data registers are not
reset. The lanes are reset from the same ``rst_n``, so restores and
write-backs in flight are dropped on both sides. No acknowledge, restore or
done pulse is given while ``reset`` is high, and the first strobe after reset
misses unless a ``cfg_commit`` has prefetched its slot. The minimum reset
length is that of the core reset, since every state here clears in one cycle.

``stat_idle`` is high when every lane is disabled and not busy, and no
write-back, host command, job, library access or restore is pending. The
MBIST controller starts only when it is high. During MBIST the arbiter makes
no access, and ``prefetch_invalidate`` at its end drops every unstrobed
buffer.

Status
------

.. list-table::
   :header-rows: 1

   * - Output
     - Meaning
   * - ``stat_idle``
     - as above
   * - ``stat_miss_count[15:0]``
     - lanes restored by a demand fetch, wraps
   * - ``stat_resend_count[15:0]``
     - restores sent again to a waiting slot, wraps
   * - ``stat_wb_count[15:0]``
     - write-backs written to the library, wraps
   * - ``stat_wb_status[8L+7:8L]``
     - ``wb_status`` of lane L's last written write-back

The counters lag their events by two or three cycles. Each counter's upper byte takes
the carry of its lower byte one cycle after the lower byte wraps, which keeps
the 16-bit carry chain off the strobe path. A snapshot taken in that one
cycle reads the count 256 low.

Decisions from the protocol models
----------------------------------

We model-checked the protocol in ``formal/`` before writing the RTL (see
``formal/README.rst``). The models stopped on the cases below, and each led to
a rule above or in the interface.

#. A resend reached a lane after its passes had started and its slot had
   ended. Every lane must acknowledge every restore and drop one that
   arrives when it holds no slot waiting to start.
#. The passes started before the top had taken the acknowledge, so an edge of
   the waiting flag was lost and the buffer stayed ``HELD``. The top now uses
   the waiting level.
#. The lane's waiting flag fell when its previous slot ended, before the
   waiting slot's passes started, and a write in that gap was not resent. A
   waiting slot must keep its waiting flag high until it has loaded its state.
#. A schedule write to the slot being strobed landed between the strobe and
   the demand row read. The slot then uses whichever row the read returns.
   The lane knows its source only from ``restore_source``, so the library
   stays consistent.
#. A host write was granted in the cycle a write-back arrived. The two are
   applied in grant order, and the write-back, which has priority, is applied
   after a host write granted before it arrived.
#. With one design rule switched off in turn, the models found: a write
   granted while a read was in its access cycle met the read data on the
   shared bus and left a mixed value in the library; a buffer re-tagged while
   its old read was in flight kept the other source's state; a write-back
   acknowledged before its resend let the lane's waiting slot start from the
   state before its own write-back; a prefetch kept across a schedule write
   hit on the old row; and a later write-back granted first overwrote the
   newer state.

One limit remains. A write by another lane or by the host that is granted
shortly before a waiting slot loads its state reaches the library but not
that slot, because its resend is still on its way: up to 3 cycles before the
start when the buffer is ``HELD``, and up to 8 when the write lands before
the acknowledge and the source is read again. Only two lanes scheduled with
one source in overlapping slots, or a host write to an active source, can
meet it, and that slot's own write-back then follows in grant order.

The models run two lanes, two sources, one host and two slots. The messages
model runs three strobes and two host commands, the pipeline model two strobes
and one host command. They leave out lane enable, ``prefetch_invalidate``,
core reset and MBIST, host reads of the library and the schedule, and any
strobe that comes before every restore of the previous strobe has been
acknowledged. The pipeline model also leaves out a schedule write to the slot
whose strobe is being served, reads a schedule row in 2 cycles where the RTL
takes longer, and has each lane acknowledge a restore in the cycle after it
sees it. The messages model rewrites only lane 0's schedule entries, which is
enough to put both lanes on one source. Neither model has lanes 2 and 3, so
the restore latency of later lanes is left to the testbench. Deadlock is checked by the liveness property that every state can
drain, since the checker's own deadlock detection reports the quiet state at
the end of every run.

.. list-table::
   :header-rows: 1

   * - Model (8914a64)
     - States
     - 1 thread
     - 2 threads
   * - messages
     - 1,603,905
     - 56 s
     - 38 s
   * - pipeline
     - 492,821
     - 83 s
     - 67 s

Tests
-----

Each case below is a directed test of the library bench, and the first eight
replay the model counterexamples.

#. Late resend: a lane's waiting slot starts and ends while a resend is on its
   way. The lane acknowledges it and the top returns the buffer to ``EMPTY``.
#. Acknowledge after the passes start: the waiting flag falls before the
   acknowledge is seen. The buffer must not stay ``HELD``.
#. Early strobe with the same source on the same lane, at every offset of the
   strobe around the running slot's write-back: the waiting slot receives a
   resend with the lane's own write-back before the write-back acknowledge,
   also when the write lands before the restore is acknowledged.
#. Early strobe with the same source on another lane: the waiting slot
   receives a resend with the other lane's write-back.
#. Write after a read: a write-back to a source becomes the arbiter's choice
   while its prefetch read is in its access cycle. No access is granted in
   that cycle, the write is granted in the landing cycle, and the buffer holds
   the written state.
#. Re-tag with a read in flight: ``cfg_commit`` after a prefetch read grant,
   with the row changed. The restore carries the new source's state.
#. Two lanes with one source in the same cycle: the higher lane's state stays.
   In different cycles the later arrival's state stays.
#. Host write and write-back to one source: the state last granted stays.
#. Prefetch hit on all four lanes: restore at the lane port 3 cycles after the
   pin strobe.
#. Miss on all four lanes: restores at 10, 11, 12 and 13 cycles, and
   ``stat_miss_count`` counts four.
#. Host commands: each op, the done pulse and ``host_read_data``.
#. ``prefetch_invalidate`` and ``bist_select``: the next strobe misses, and no
   access is made while MBIST owns the macros.
#. Core reset in mid-traffic, then a strobe in the first cycle after reset.
