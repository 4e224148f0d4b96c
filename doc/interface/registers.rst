Registers
=========

The host reaches the unit through 32-bit AHB-Lite registers on ``hclk`` and
through the TAP. Library, schedule and configuration traffic is staged on the
fabric side and carried to the core clock by one command handshake, so every
value that the core uses is loaded in one core cycle and never changes under
it. MBIST can be started and read from either interface.

AHB register map
----------------

Addresses are byte addresses on ``haddr[15:0]``. Every register is one
32-bit word, and only word transfers (``hsize`` = 2) at word addresses are
accepted. Bits not listed read as zero and are ignored on write.

.. list-table::
   :header-rows: 1
   :widths: 12 18 8 12 50

   * - Address
     - Name
     - Access
     - Reset
     - Contents
   * - 0x0000 + 4k
     - ``STAGE0`` .. ``STAGE19``
     - RW
     - none
     - Staging word k, bits ``32k+31:32k`` of the 640-bit command data.
       Kept through ``hresetn``.
   * - 0x0080 + 4k
     - ``RDATA0`` .. ``RDATA19``
     - RO
     - none
     - Read-back word k, bits ``32k+31:32k`` of the read-back register,
       filled by a read or status command and copied to the fabric before
       ``STATUS.busy`` falls.
   * - 0x0100
     - ``CMD``
     - RW
     - 0
     - Writing starts a command (table below). Reads return the last command
       written.
   * - 0x0104
     - ``STATUS``
     - RO, W1C
     - 0
     - Command handshake status (table below).
   * - 0x0108
     - ``IRQ_ENABLE``
     - RW
     - 0
     - Bit 0 enables ``irq`` on ``STATUS.done``, bit 1 on ``STATUS.dropped``.
   * - 0x0110
     - ``MBIST_CTRL``
     - RW
     - 0
     - Bit 0 is the start level. A change from 0 to 1 requests one MBIST run.
   * - 0x0114
     - ``MBIST_STATUS``
     - RO
     - 0
     - MBIST flags (table below).
   * - 0x0118
     - ``MBIST_FAIL0``
     - RO
     - 0
     - Fail bits 31:0 (macro numbering below). Zero unless ``MBIST_STATUS.done``.
   * - 0x011C
     - ``MBIST_FAIL1``
     - RO
     - 0
     - Fail bits 45:32 in bits 13:0. Zero unless ``MBIST_STATUS.done``.
   * - 0x0200
     - ``CFG_LANE``
     - RW
     - none
     - Bits 3:0 are the lane enables, bit L for lane L.
   * - 0x0204
     - ``CFG_FRAME``
     - RW
     - none
     - Bits 7:0 frame length in slots (0 means 256), bits 15:8 slot to
       prefetch at a commit while no frame runs.
   * - 0x0208
     - ``CFG_SEQUENCE``
     - RW
     - none
     - Bits 7:0 LFSR feedback taps, bits 15:8 seed, bit 16 long sequence
       (255 rather than 127), bits 21:20 log2 of the averaging count K.
   * - 0x020C
     - ``CFG_THRESHOLD``
     - RW
     - none
     - Bits 15:0 detection threshold on the lanes' peak segment power ``Q``
       (``spec/lane_control.rst``).
   * - 0x0210
     - ``CFG_COLD_LOOPS``
     - RW
     - none
     - Bits 15:0 cold-start timing phase (``cfg_cold_phase`` at the lanes),
       bits 31:16 cold-start carrier frequency. The cold-start carrier phase
       is always 0.
   * - 0x0214
     - ``CFG_COLD_TAP``
     - RW
     - none
     - Bits 13:0 cold-start centre tap value.
   * - 0x0240 + 4g
     - ``CFG_GAIN0`` .. ``CFG_GAIN11``
     - RW
     - none
     - Bits 19:0 gain table entry g, which is ``cfg_gains[20g+19:20g]`` at
       the lanes.

Registers marked "none" are not reset. They must be written before the
first command that uses them after power-up.

Any other address, a write to a read-only register (``RDATA*``,
``MBIST_STATUS``, ``MBIST_FAIL0``, ``MBIST_FAIL1``), any ``hsize`` other than
2, and a ``CMD`` write with an unused operation get an ERROR response and
change nothing.

Commands
~~~~~~~~

A write to ``CMD`` starts one command.

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bits
     - Field
     - Meaning
   * - 2:0
     - ``op``
     - 0 library read, 1 library write, 2 schedule read, 3 schedule write,
       4 configuration commit, 5 status snapshot. 6 and 7 are not used.
   * - 15:8
     - ``index``
     - Source index for library commands, slot index for schedule commands.
       Ignored by ops 4 and 5.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Op
     - Effect
   * - Library read
     - The 640-bit state of source ``index`` is copied to ``RDATA0`` ..
       ``RDATA19``.
   * - Library write
     - ``STAGE0`` .. ``STAGE19`` are written to source ``index``. Prefetch
       buffers holding that source are updated as well.
   * - Schedule read
     - Row ``index`` of the schedule is copied to ``RDATA0`` (byte L is the
       source of lane L). ``RDATA1`` .. ``RDATA19`` read as zero.
   * - Schedule write
     - ``STAGE0`` is written to schedule row ``index``. Every prefetch buffer
       whose slot has not been strobed is dropped and fetched again from the
       new row, so no commit is needed.
   * - Configuration commit
     - Every ``CFG_*`` register is copied into the core-domain shadow
       registers that drive the lanes and the library, all on one core edge
       three cycles after the core takes the command, and a prefetch is
       started, of slot ``CFG_FRAME[15:8]`` while no frame runs and of the
       slot after the last strobe in a running frame
       (``spec/top_control.rst``). ``STATUS.busy`` stays set until that
       edge. Lanes take the new values at their next slot start. A cleared
       enable takes effect when the lane's current slot ends.
   * - Status snapshot
     - The lane and library status is copied to ``RDATA0`` .. ``RDATA11``
       in one core cycle (layout below). ``RDATA12`` .. ``RDATA19`` read as
       zero.

While ``STATUS.busy`` is set, writes to ``STAGE*``, ``CFG_*`` and ``CMD`` and
reads of ``RDATA*`` get an ERROR response and change nothing. The staging,
configuration and read-back words are therefore stable whenever the other
clock domain uses them. While ``STATUS.core_reset`` is set, writes to ``CMD``
and reads of ``RDATA*`` get an ERROR response as well. Commands are held off
while an MBIST run is in progress and start when it ends.

Command status
~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 12 60

   * - Bit
     - Name
     - Access
     - Meaning
   * - 0
     - ``busy``
     - RO
     - A command is in flight, or a dropped library command is still
       finishing in the core domain.
   * - 1
     - ``core_reset``
     - RO
     - The core side is in reset, as seen on ``hclk``.
   * - 2
     - ``done``
     - W1C
     - Set when a command completes, in the same cycle as ``busy`` falls, so
       it never reads set together with ``busy``. Cleared by writing 1 and by
       the next accepted ``CMD`` write.
   * - 3
     - ``dropped``
     - W1C
     - Set when a core reset drops a command in flight. Its completion is
       never reported.

``irq`` is high while ``(done and IRQ_ENABLE[0]) or (dropped and
IRQ_ENABLE[1])``. It is driven from a register. It rises within two ``hclk``
cycles of the bit first reading as set in ``STATUS``, and falls at the edge
that completes the write that clears the bit or its enable.

Status snapshot layout
~~~~~~~~~~~~~~~~~~~~~~

Counters count slot events since the last core reset and wrap at 65,536.

.. list-table::
   :header-rows: 1
   :widths: 18 12 70

   * - Word
     - Bits
     - Contents
   * - ``RDATA0``
     - 3:0
     - ``stat_busy`` of lanes 3..0
   * -
     - 7:4
     - ``stat_waiting`` of lanes 3..0
   * -
     - 11:8
     - Lane enables applied in the core domain
   * -
     - 15:12
     - Detection flag of each lane's last finished slot
   * - ``RDATA1`` + L
     - 15:0
     - Lane L, slots finished
   * -
     - 31:16
     - Lane L, slots finished with a detection
   * - ``RDATA5`` + L
     - 15:0
     - Lane L, overruns (waiting slots dropped by a later strobe)
   * -
     - 20:16
     - Lane L, peak lag of the last finished slot
   * - ``RDATA9``
     - 15:0
     - Restores served by a demand fetch after a misprediction
   * -
     - 31:16
     - Restores sent again to a waiting slot
   * - ``RDATA10``
     - 15:0
     - Write-backs written to the library
   * - ``RDATA11``
     - 8L+7:8L
     - ``wb_status`` of lane L's last write-back written to the library

MBIST status
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 18 72

   * - Bit
     - Name
     - Meaning
   * - 0
     - ``done``
     - The last accepted run has finished. Cleared when a run starts.
   * - 1
     - ``pass``
     - ``done`` with every fail bit clear and no time-out.
   * - 2
     - ``running``
     - A run is in progress.
   * - 3
     - ``rejected``
     - The last start request was refused, because a lane was enabled or
       busy, or a run was in progress, or a write-back, host command or
       library access was pending.
   * - 4
     - ``timeout``
     - An engine did not finish within 4,095 core cycles. Its fail bits are
       set.
   * - 5
     - ``core_reset``
     - The core side is in reset.

The fail bits, ``pass`` and ``timeout`` are valid only while ``done`` is
set. A start clears ``done`` and sets ``running``, and the result bits keep
the last run's values until the new run ends.

The flags cross to ``hclk`` and ``tck`` through synchronizers, so for a short
time after a start request a status read still returns the flags and
results of the previous run. The start level is set at the end of the
``MBIST_CTRL`` write or at Update-DR, and the first status read after that
must wait:

- through AHB, at least 4 ``hclk`` cycles from the start level being set to
  the address phase of the ``MBIST_STATUS`` read,
- through the TAP, at least 4 ``tck`` cycles from the start level being set
  to the status Capture-DR. After a start through the TAP the instruction
  scan between them always takes longer.

``rejected`` is valid after the same wait.

A core reset stops a run at once and clears the MBIST status. The library
and schedule macros then hold test patterns, and library rows can be left
all ones with the valid bit set, which would restore as learned states.
After a core reset during a run the host must therefore write every library
source and schedule row again before it enables a lane. The status no
longer shows the run, so the host must keep its own record that a run was
in progress.

Macro numbering
~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1

   * - Fail bit
     - Macro
   * - 10L + b (0 to 39)
     - lane L, buffer bank b (``sram_128x64``)
   * - 40 + m (40 to 44)
     - library macro m, state bits ``128m+127:128m`` (``sram_256x128``)
   * - 45
     - schedule (``sram_256x32``)

TAP registers
-------------

The TAP follows IEEE 1149.1 with a 4-bit instruction register. Data shifts in
on ``tdi`` at the rising edge of ``tck``, least significant bit first, and
``tdo`` changes on the falling edge. ``tdo_oe`` is high only in Shift-IR and
Shift-DR. Capture-IR loads ``0001``.

.. list-table::
   :header-rows: 1
   :widths: 12 20 10 58

   * - Code
     - Instruction
     - Length
     - Data register
   * - 0001
     - ``IDCODE``
     - 32
     - Device identification, selected at Test-Logic-Reset.
   * - 1000
     - ``MBIST_CTRL``
     - 1
     - Start level. Capture loads the current level, Update-DR sets it.
   * - 1001
     - ``MBIST_STATUS``
     - 52
     - Bits 5:0 are the ``MBIST_STATUS`` flags above, bits 51:6 are fail
       bits 45:0. Captured at Capture-DR.
   * - 1111
     - ``BYPASS``
     - 1
     - Captures 0.
   * - others
     - ``BYPASS``
     - 1
     - Captures 0.

The IDCODE value is ``0x14B57001``: version 1 (bits 31:28), part number
``0x4B57`` (bits 27:12), manufacturer identity zero (bits 11:1) until chip
integration assigns one, and bit 0 set.

An MBIST run through the TAP takes these steps:

#. Shift ``MBIST_CTRL`` into the instruction register and shift 1 through
   the data register. Its Update-DR requests the run. If the captured bit
   shows that the level is already 1, shift 0 first.
#. Shift ``MBIST_STATUS`` into the instruction register and scan the data
   register until bit 0 (``done``) is set.
#. Bit 1 (``pass``) gives the result, bits 51:6 the failing macros.

The start level in the TAP and in ``MBIST_CTRL`` is cleared by its own
reset (``trst_n`` or Test-Logic-Reset, ``hresetn``). A level that is already
high when the core leaves reset never starts a run.
