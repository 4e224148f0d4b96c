Top control units
=================

The top's control logic connects three asynchronous domains. The host
registers (``wsu_ahb``) run on ``hclk``, the TAP (``wsu_tap``) on ``tck``,
and everything that touches the library, the lanes or the SRAMs on ``clk``:
the host command unit (``wsu_host``), the MBIST controller (``wsu_mbist``)
and the top's own March C- engine (``wsu_bist``). ``wsu_sbus`` carries the
soft-bit bus across the spine. ``kakisa_wsu`` holds the pin registers, the
reset synchronizers and the instances.

Ports and registers are given in the interface notes.

Units
-----

.. list-table::
   :header-rows: 1
   :widths: 18 10 72

   * - Module
     - Clock
     - Contents
   * - ``wsu_ahb``
     - ``hclk``
     - AHB-Lite slave, 640-bit staging register, command word, fabric end of
       the command handshake, configuration registers, status, ``irq``,
       MBIST start level and status view
   * - ``wsu_host``
     - ``clk``
     - Core end of the command handshake, library and schedule commands,
       640-bit read-back register, shadows of the enables, frame length and
       next slot, commit pipeline, lane status counters
   * - ``wsu_tap``
     - ``tck``
     - IEEE 1149.1 controller, instruction register, IDCODE, BYPASS, MBIST
       control and status data registers, ``tdo`` on the falling edge
   * - ``wsu_mbist``
     - ``clk``
     - Start detection, start conditions, ``bist_select``, start of every
       engine, done and fail collection, time-out, prefetch invalidation
   * - ``wsu_bist``
     - ``clk``
     - March C- on the six 256-word top macros, one comparator per macro
   * - ``wsu_sbus``
     - ``clk``
     - Three stages of the 960-bit soft-bit bus
   * - ``wsu_lane_config``
     - ``hclk``, ``clk``
     - One per lane, beside the lane's configuration pins: a fabric copy of
       the lane's CFG fields and its enable bit, written from the
       configuration bus, and the core shadow that drives the lane

Host commands
-------------

A command is one toggle handshake from ``hclk`` to ``clk`` and back.

#. A ``CMD`` write inverts the fabric's request flag. The op and index are
   held in ``CMD``, and ``STAGE*`` and ``CFG_*`` cannot be written until the
   command completes (``STATUS.busy``).
#. The core synchronizes the flag (``sync_2ff``). When it differs from the
   core's acknowledge flag and no MBIST run is active, the core takes the op
   and index into its own registers and acts on them in the next cycle. The
   640 staging bits are copied in that next cycle, through one registered load
   enable for each 64 bits, and are in place when ``host_cmd_valid`` rises.
   The op is decoded only from its copy, so the crossing ends in these
   registers and not in the load enables of 640 read-back and 20 shadow
   flops, or in the library macros and the four prefetch buffers across the
   spine.
#. Library and schedule ops drive ``host_cmd_valid`` to ``wsu_library``
   until ``host_cmd_done``. ``host_cmd_data`` is the core's copy of the
   staging register, which holds until the next command is taken. A read
   loads ``host_read_data`` into the read-back register at
   ``host_cmd_done``.
#. A configuration commit loads every shadow register three cycles after
   the core takes it, on one edge for the host's shadows and all four lane
   copies, and pulses ``cfg_commit`` in the cycle after that edge. A status
   snapshot copies the counters into the read-back register in one cycle.
#. The core inverts its acknowledge flag, and the fabric synchronizes it.
   ``STATUS.busy`` falls and ``STATUS.done`` is set in the same ``hclk``
   cycle, once both the synchronized acknowledge and the core's synchronized
   busy level (below) are clear. A commit keeps that level high after its
   acknowledge until the shadows load.

The fabric keeps its own 640-bit copy of the core's read-back register and
serves ``RDATA*`` from it. The copy is loaded in every ``hclk`` cycle in
which the synchronized flags show no command open, no library op is in
progress and the fabric is not in reset. This is a qualified crossing: the
read-back register changes only while a command is in flight, so it is
stable whenever the copy loads.

``STATUS.busy`` is the OR of the handshake being open and a synchronized
copy of the core's "command in progress" level (``u_host.command_busy``,
high while a command is taken, runs in the library or is a commit that has
not loaded yet). That level is one register, loaded with the next values of
its terms, so the synchronizer starts from a single flop. That second term keeps
the staging register frozen after a fabric reset has dropped a command that
the library is still executing. Both terms are taken from the synchronizers
through one more ``hclk`` register. The copy has therefore been loaded by
the cycle in which ``STATUS.busy`` falls and ``STATUS.done`` is set, and an
``RDATA`` read accepted in that cycle returns the new data.

Configuration shadow registers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The lanes' configuration is held beside each lane. The configuration is the
same for all four lanes except the enables, but one register set driving all
four lanes made 321 four-sink nets across the spine, about 408 um from the
host to the west lanes, and those wires set the top's worst setup paths.
Each lane therefore has its own ``wsu_lane_config``, placed beside its
configuration pins, and only a narrow bus crosses the spine:

* Every accepted ``CFG_*`` write loads the fabric's own register and, from
  the same enable, a registered configuration bus (valid, word address bits
  4:0, 32 data bits). One ``hclk`` cycle later each lane copy takes the
  fields of that word that its lane uses, and its own bit of ``CFG_LANE``.
  The bus valid, the bus data and the copies have no reset, like the CFG
  registers, so a write in the cycle that a fabric reset arrives reaches
  every copy.
* A commit enters a three-stage pipeline in ``wsu_host``. Its first stage
  drives one relay register for each lane, and each lane copy registers the
  pulse once more, so every lane copy and the host's own shadows (enables,
  frame length and next slot, which the library and MBIST use) load on the
  same edge, three cycles after the core takes the commit. ``cfg_commit``
  goes to ``wsu_library`` in the cycle after that edge, so the library sees
  the new frame length, next slot and enables in the same cycle as the
  pulse, and the lanes see their new fields and enable in that cycle too.
* ``u_host.command_busy`` and ``host_busy`` stay high until the load, so the
  fabric refuses CFG writes and MBIST cannot start while a commit is in the
  pipeline.

The core shadows, in the host and at every lane, are reset by the core reset
to zero, so every lane is disabled and sees zero configuration after a core
reset. The crossing from a lane's fabric copy to its core shadow is qualified
in the same way as the crossing into the host: the copy changes only on an
accepted CFG write, which the fabric refuses while ``STATUS.busy`` is set,
and busy covers the commit from the ``CMD`` write to the load. A bench probe
holds every lane's configuration pins to the CFG words written before each
commit, in the cycle of ``cfg_commit``, and holds them unchanged in every
other cycle out of reset.

A commit drops every prefetch buffer whose slot has not been strobed and
starts a prefetch for the slot that is expected next. A frame runs from the
first strobe that meets an enabled lane until a core reset or a commit that
clears every lane enable. While no frame runs, the commit prefetches the slot
in the next-slot register (``CFG_FRAME[15:8]``). In a running frame it
prefetches the slot after the last strobed index, or slot 0 when the
committed frame length has no slot after it, so a configuration change in
mid-frame keeps the next strobe a prefetch hit on every lane. The host
restarts the frame at another slot by committing with every lane disabled
and then committing the enables with the new next slot.

Lane status counters
~~~~~~~~~~~~~~~~~~~~

``wsu_host`` counts rising edges of each lane's ``stat_slot_done``, and at
each one it also samples ``stat_detect`` and ``stat_peak_lag``. It counts
every cycle in which ``stat_overrun`` is high, because the lane pulses it for
one cycle per dropped slot and strobes in consecutive cycles drop a slot in
each. The lane outputs are registered on the top side before use. The
library's counters of misses, resends and write-backs are copied as they
are.

Every counter is 16 bits wide and counts its upper byte one cycle after the
carry. The low byte wraps once in 256 events, so no count is lost even with
an event in every cycle. A status snapshot taken in the cycle after the wrap
reads the count 256 low.

The lane counters take the core reset through a register of their own, so
they clear one cycle after the reset starts and count again one cycle after
it ends. No lane can report a slot in that cycle, because every lane is
disabled after a core reset.

MBIST
-----

Start
~~~~~

A run is requested only by a rising edge of a start level, never by the
level itself. There are two levels, one in the TAP (``MBIST_CTRL`` data
register) and one in the fabric (``MBIST_CTRL`` register). Each is
synchronized into the core by a ``sync_2ff`` that no reset clears, and
compared with the value it had one cycle before.

During a core reset, and during the synchronized reset of the level's own
domain, the previous-value flop keeps loading the synchronized level, and no
edge is reported. A level that was left high by an earlier run, or that
rises while the core is in reset, therefore never starts a run after the
reset. Only a change after the reset does.

A request is accepted only when all of these hold in the same cycle:

- every lane enable in the shadow registers is clear,
- no lane reports ``stat_busy`` or ``stat_waiting``,
- no lane holds ``wb_valid``,
- ``wsu_library`` reports ``stat_idle`` (no write-back, command, job,
  access or restore pending),
- ``wsu_host`` has no command open or in progress,
- no run is active.

A lane disable takes effect when the lane's current slot ends, so a lane
that still replays after its enable was cleared keeps ``stat_busy`` high and
the request is refused. A refused request sets ``rejected``, and an accepted
one clears it.

Run
~~~

.. list-table::
   :header-rows: 1
   :widths: 14 86

   * - State
     - Action
   * - ``IDLE``
     - Wait for an accepted request. Clear ``done`` and set ``running``.
   * - ``DRAIN``
     - Wait 8 cycles, so that a write-back acknowledged just before the
       request has reached its SRAM.
   * - ``SELECT``
     - Raise ``bist_select`` to the lanes and the library, and wait 3 cycles
       for the select to pass the boundary registers.
   * - ``RUN``
     - Pulse ``bist_start`` to the four lanes and start ``wsu_bist`` in the
       same cycle. Collect each lane's ``bist_done`` and ``bist_fail`` and
       the top engine's result. A lane's ``bist_done`` is ignored for the
       first 8 cycles after the pulse, so a done level left from an earlier
       run is not taken.
   * - ``FINISH``
     - Drop ``bist_select``, pulse ``prefetch_invalidate``, set ``done`` and
       ``pass``.

A unit that has not reported done 4,095 cycles after the start pulse has
all its fail bits set, and ``timeout`` is set. The run then finishes.

The result bits (``pass``, ``timeout`` and the 46 fail bits) are not cleared
at the start. Every unit's fail bits are written when it reports done or
times out, ``timeout`` in the cycle before ``FINISH`` and ``pass`` in the
same cycle as ``done``. The first of these writes comes at least 20 cycles
after ``done`` falls, later than the ``hclk`` reader sees ``done`` low
(3 ``hclk`` cycles, 12 core cycles). Readers take the result bits straight
from these flops, qualified by their synchronized ``done``, so an AHB read
returns ``done`` and results of the same run. The ``tck`` reader can take
84 core cycles, so an engine that wrongly reports done at once could change
a fail bit under a TAP capture that still sees the old ``done``. The wait
before the first status read in the register note excludes that capture.

Every engine starts in the same cycle, so the run length is the top
engine's: March C- takes 10N cycles, 2,560 for the 256-word macros, while
the lanes' 128-word banks take 1,280. With the drain, select and pipeline
cycles a run takes about 2,580 core cycles. A run through the TAP adds one
instruction scan, one control scan and status polls, about 150 TCK periods
(4,200 core cycles), so a TAP-driven run ends within about 7,000 core
cycles, well inside the 50,000-cycle limit.

Top engine
~~~~~~~~~~

``wsu_bist`` runs March C- on the five library macros and the schedule
macro in parallel, all 256 words, through ``wsu_library``'s ``bist_*``
ports. The elements are:

.. list-table::
   :header-rows: 1

   * - Element
     - Order
     - Operations
     - Cycles
   * - M0
     - up
     - w0
     - 256
   * - M1
     - up
     - r0, w1
     - 512
   * - M2
     - up
     - r1, w0
     - 512
   * - M3
     - down
     - r0, w1
     - 512
   * - M4
     - down
     - r1, w0
     - 512
   * - M5
     - up
     - r0
     - 256

Each read is compared two cycles after its request. In the first cycle each
16-bit group of a macro's read data is compared with the background and
reduced to one miss bit, which is registered. In the second cycle the miss
bits of each macro are ORed into that macro's sticky fail bit. The library
macros end the run holding zeros, so every state reads back with its valid
flag clear and restores the cold-start defaults.

Soft-bit bus
------------

.. list-table::
   :header-rows: 1
   :widths: 12 20 68

   * - Stage
     - Clock
     - Placement
   * - 1
     - ``clk``
     - Within 20 um of the west pins. Takes every cycle.
   * - 2
     - gated by stage 1 valid
     - Between the two, clear of the library.
   * - 3
     - gated by stage 2 valid
     - Within 20 um of the east pins.

The valid bit of every stage is clocked every cycle and has no reset, so an
idle input flushes the bus within 3 cycles and a core reset never drops a
beat. The data of stages 2 and 3 is clocked only when the previous stage
holds a valid beat, through eight ``clock_gate`` instances per stage
(120 bits each), with ``scan_en`` on their test input.

TAP
---

``trst_n`` enters a ``reset_sync`` clocked by ``tck``, which clears at once
and releases on the second rising edge of ``tck``. Its output is the
asynchronous clear of every TAP control flop, so the TAP reaches
Test-Logic-Reset with TCK stopped. While ``test_mode`` is high the
synchronizer input is held low, so these flops stay cleared during scan.

These flops use the asynchronous-reset flop and are left off the scan
chains, because scan cannot control their clear and the kit has no scan
twin for them. The two falling-edge output flops (``u_tap.tdo_data``,
``u_tap.tdo_enable``) have no reset and become ordinary falling-edge scan
flops on a chain.

.. list-table::
   :header-rows: 1
   :widths: 40 10 50

   * - Flops
     - Count
     - Kind
   * - ``u_tap.u_reset_sync.stage1``, ``u_tap.u_reset_sync.reset_n_out``
     - 2
     - asynchronous clear
   * - ``u_tap.state`` (controller)
     - 4
     - asynchronous clear, reset state Test-Logic-Reset
   * - ``u_tap.instruction`` (instruction register update stage)
     - 4
     - asynchronous clear to IDCODE
   * - ``u_tap.start_level`` (MBIST control update stage)
     - 1
     - asynchronous clear

The shift stages of the instruction and data registers are ordinary flops on
the chains. Test-Logic-Reset also clears the start level.

The status data register captures the core's MBIST flags through
``sync_2ff`` on ``tck``. The fail bits are captured straight from the core
flops, ANDed with the synchronized ``done``. They are stable whenever
``done`` is set, so this is a qualified crossing.

Clock-domain crossings
----------------------

.. list-table::
   :header-rows: 1
   :widths: 34 16 50

   * - Signal
     - From, to
     - Crossing
   * - Command request flag
     - ``hclk``, ``clk``
     - ``sync_2ff``, toggle
   * - Command acknowledge flag
     - ``clk``, ``hclk``
     - ``sync_2ff``, toggle
   * - Library op in progress
     - ``clk``, ``hclk``
     - ``sync_2ff``, level
   * - ``CMD`` op and index, ``STAGE*``, ``CFG_*``
     - ``hclk``, ``clk``
     - qualified by the request flag, stable while busy, ends in the
       core's copies
   * - Read-back register
     - ``clk``, ``hclk``
     - qualified by the acknowledge flag, stable while not busy, ends in
       the fabric's copy
   * - MBIST start levels
     - ``hclk``, ``tck`` to ``clk``
     - ``sync_2ff`` without clear, edge detector
   * - MBIST running, done, pass, rejected, timeout
     - ``clk``, ``hclk`` and ``tck``
     - ``sync_2ff``, level
   * - MBIST fail bits
     - ``clk``, ``hclk`` and ``tck``
     - qualified by the synchronized ``done``
   * - Core reset
     - ``clk``, ``hclk`` and ``tck``
     - ``sync_2ff``
   * - Fabric reset, TAP reset
     - ``hclk``, ``tck`` to ``clk``
     - ``sync_2ff``

The crossing check needs these entries, by instance:

.. list-table::
   :header-rows: 1
   :widths: 22 44 34

   * - Scheme
     - From
     - Synchronizer or qualifier
   * - reset
     - ``rst_n``, ``hresetn``, ``trst_n``
     - ``u_core_reset_sync``, ``u_fabric_reset_sync``,
       ``u_core_reset_hclk_sync``, ``u_fabric_reset_clk_sync``,
       ``u_tap_reset_clk_sync``, ``u_tap.u_reset_sync``
   * - synchroniser
     - ``u_ahb.request_flag``
     - ``u_host.u_request_sync``, cleared by ``core_reset`` and
       ``fabric_reset_core``
   * - synchroniser
     - ``u_host.command_acknowledge``
     - ``u_ahb.u_acknowledge_sync``, cleared by ``fabric_reset`` and
       ``core_reset_seen``
   * - synchroniser
     - ``u_host.command_busy``
     - ``u_ahb.u_core_busy_sync``
   * - synchroniser
     - ``u_mbist.done``, ``u_mbist.running``, ``u_mbist.rejected``
     - ``u_ahb.u_mbist_sync``, ``u_tap.u_status_sync``
   * - synchroniser
     - ``core_reset``
     - ``u_tap.u_status_sync``
   * - synchroniser
     - ``u_tap.start_level``, ``u_ahb.start_level``
     - ``u_mbist.u_tap_start_sync``, ``u_mbist.u_ahb_start_sync``
   * - qualified
     - ``u_ahb.command_op``, ``u_ahb.command_index``, ``u_ahb.stage``
       (into ``u_host.host_cmd_data``), ``u_ahb.cfg_*``, ``u_ahb.gain``
     - ``u_host.u_request_sync``
   * - qualified
     - ``u_host.readback_data`` (into ``u_ahb.readback_copy``)
     - ``u_ahb.u_acknowledge_sync``, ``u_ahb.u_core_busy_sync``
   * - qualified
     - ``u_mbist.fail``, ``u_mbist.pass``, ``u_mbist.timeout``
     - ``u_ahb.u_mbist_sync``, ``u_tap.u_status_sync``

Every crossing keeps its maximum-delay constraint with no hold check in
every mode. In capture only one of ``clk``, ``hclk`` and ``tck`` pulses in a
capture cycle and the other two are held low, so no crossing launches and
captures in the same cycle. The test-mode definition and the capture
constraints keep this rule.

Resets
------

.. list-table::
   :header-rows: 1
   :widths: 22 30 48

   * - Reset
     - Synchronizer
     - Clears
   * - core (``rst_n``)
     - ``sync_2ff`` on ``clk`` and one register, 3 cycles
     - ``wsu_host``, ``wsu_mbist``, ``wsu_bist``, ``wsu_library``, slot pin
       register
   * - core, seen on ``hclk``
     - ``sync_2ff`` on ``hclk``
     - fabric end of the handshake, sets ``STATUS.core_reset``
   * - core, seen on ``tck``
     - ``sync_2ff`` on ``tck``
     - status bit only
   * - fabric (``hresetn``)
     - ``sync_2ff`` on ``hclk``, 2 cycles
     - ``wsu_ahb`` control
   * - fabric, seen on ``clk``
     - ``sync_2ff`` on ``clk``
     - core end of the handshake, MBIST start edge
   * - TAP (``trst_n``)
     - ``reset_sync`` on ``tck``
     - TAP control flops, asynchronously
   * - TAP, seen on ``clk``
     - ``sync_2ff`` on ``clk``
     - MBIST start edge

Every synchronizer into a far domain samples the reset pin itself, not the
near side's synchronized reset. The far side therefore sees an assertion
within 3 of its own cycles, before the near side has cleared anything that
it reads, and a 4:1 clock ratio leaves the core well ahead of the fabric.

The core and fabric resets are synchronous, and their synchronizers are
ordinary scan flops, so scan controls them through the chains. Only the
TAP's asynchronous clear is forced in ``test_mode``. The minimum length of each reset and what an access
right after it does are given in the top port note.

When the core resets in the middle of a command, ``wsu_host`` and the
library are cleared and the fabric, on seeing the synchronized reset, clears
its request flag and sets ``STATUS.dropped``. The core's acknowledge flag is
the one exception: it clears 16 cycles into the reset (11.4 ns), later than
the fabric can see the reset (3 ``hclk`` cycles, 8.6 ns). A flag that
cleared at once could reach the fabric before the reset does and look like
an acknowledge, or make an idle handshake look open. When the fabric resets in the
middle of a command, ``wsu_host`` clears its synchronizer and acknowledge
flag. A library op already issued finishes, because the library needs
``host_cmd_valid`` held until ``host_cmd_done``, but its completion is not
acknowledged. Either way both flags are zero when both sides leave reset, so
no command runs twice and none runs from cleared registers.

Contract with the library
-------------------------

The control units use the ports of ``wsu_library`` as its own specification
lists them. These points are fixed on our side:

- ``bist_rdata_library`` and ``bist_rdata_schedule`` are the macros' read
  data, valid in the cycle after the ``bist_req`` that read them.
  ``wsu_bist`` registers its requests, so the data is compared two cycles
  after the request leaves it.
- ``host_cmd_op``, ``host_cmd_index`` and ``host_cmd_data`` are stable from
  ``host_cmd_valid`` rising until ``host_cmd_done``.
- ``cfg_commit`` is a one-cycle pulse after every configuration commit.
- ``stat_idle`` is a start condition for MBIST, and ``stat_miss_count``,
  ``stat_resend_count``, ``stat_wb_count`` and ``stat_wb_status`` are copied
  by the status snapshot.

Verification
------------

The RTL carries four assertions:

- ``a_mbist_exclusive`` (``kakisa_wsu``): while ``bist_select`` is high,
  every lane enable is clear, no host command is valid and no lane holds
  ``wb_valid``.
- ``a_command_outside_mbist`` (``kakisa_wsu``): ``host_cmd_valid`` never
  rises during an MBIST run.
- ``a_results_after_done`` (``kakisa_wsu``): the MBIST result bits change
  only when ``done`` was low in the cycle before and 12 cycles before.
- ``a_error_two_cycles`` (``wsu_ahb``): the first cycle of an ERROR response
  is always followed by the second.

The core-domain assertions are off while ``rst_n`` is low as well as during
``core_reset``. A simulation that starts from random flop values then never
checks them before the first reset has cleared the logic.

The top testbench covers these rules:

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Rule
     - Run
   * - MBIST starts only on a change of a start level after every reset
     - TAP start, TCK stopped, core reset, no run follows
   * - MBIST starts only with every lane disabled and idle, and no
       write-back, library access or host command pending
     - Start request during a slot and during a command is refused and sets
       ``rejected``
   * - A start request during a run is refused and sets ``rejected``, and
       the next accepted start clears it
     - TAP request during an AHB run and AHB request during a TAP run, each
       read through the run, then an accepted start
   * - ``STATUS.done`` never reads set while ``STATUS.busy`` does
     - Every STATUS read of every run, and each op polled back to back
       with a CFG write and an RDATA read right after done
   * - A ``CMD`` write accepted in the cycle in which the command before it
       ends clears ``STATUS.done``, and ``irq`` falls at the edge that
       completes the write
     - CMD writes with a STATUS read behind each, back to back across the
       end of each op, the taken write 0 to 4 cycles after busy falls. Each
       op is followed by the next op of the table, and a snapshot, which
       ends four cycles after its write, is met in the cycle busy falls only
       by a write that was not refused before
   * - A schedule write needs no commit before the next strobe uses the row
     - Schedule write to a prefetched slot in a running frame, both sources
       read back after the slot
   * - A reset of either side drops the command in flight, no command runs
       twice, and each command ends as exactly one of done or dropped
     - Each reset alone in every cycle of a command
   * - TAP reaches Test-Logic-Reset under ``trst_n`` with TCK stopped
     - TAP reset with TCK stopped, then an IDCODE scan
   * - Bus latency exactly 3 with no reset
     - Core reset while the bus streams, every beat checked 3 cycles later
   * - March C- finds a stuck bit in every macro
     - MBIST through the TAP and through AHB, with and without a forced
       read-data fault
