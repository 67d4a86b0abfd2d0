Baroque-IQ interface
====================

Baroque-IQ takes groups of up to eight ops from rename on the west edge of the
block and issues up to eight ops a cycle on the east edge, one port for each
tile. The load pipes report misses and fills on the east edge. An APB4 port,
the clocks, the resets and the test ports are on the north edge. All ports are
scalars or packed vectors, and all outputs come from registers.

Names in capitals are parameters, whose values are given in *Baroque-IQ
specification* (section Parameters).

Block ports
-----------

Per-lane and per-port fields are packed lane-major. For lane or port i and
source j:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Field
     - Bits
   * - tile, 3 bits
     - ``disp_tile[3*i +: 3]``
   * - source valid
     - ``*_src_valid[3*i + j]``
   * - source tag
     - ``*_src_tag[(3*i + j)*8 +: 8]``
   * - destination tag
     - ``*_dst_tag[8*i +: 8]``
   * - payload
     - ``*_payload[64*i +: 64]``
   * - slot
     - ``iss_slot[6*i +: 6]``, ``rel_slot[6*i +: 6]``
   * - load pipe p tag
     - ``lp_miss_tag[8*p +: 8]``, ``lp_fill_tag[8*p +: 8]``

Lane 0 holds the oldest op of a group.

.. list-table::
   :header-rows: 1
   :widths: 22 7 12 10 49

   * - Port
     - Dir
     - Width
     - Clock
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - core clock
   * - ``rst_n``
     - in
     - 1
     - async
     - core reset, active low
   * - ``pclk``
     - in
     - 1
     -
     - APB clock, asynchronous to ``clk``
   * - ``presetn``
     - in
     - 1
     - async
     - APB reset, active low
   * - ``scan_clk``
     - in
     - 1
     -
     - scan clock, drives the phase generator
   * - ``test_mode``
     - in
     - 1
     - static
     - high in shift and capture
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``scan_in``
     - in
     - ``SCAN_CHAINS``
     - phase
     - chain inputs
   * - ``scan_out``
     - out
     - ``SCAN_CHAINS``
     - phase
     - chain outputs, low in the RTL and connected when the chains are
       stitched
   * - ``disp_valid``
     - in
     - 8
     - ``clk``
     - lane valid
   * - ``disp_ready``
     - out
     - 1
     - ``clk``
     - the block takes all valid lanes of this cycle
   * - ``disp_tile``
     - in
     - 24
     - ``clk``
     - target tile of each lane
   * - ``disp_src_valid``
     - in
     - 24
     - ``clk``
     - source valid, three a lane
   * - ``disp_src_tag``
     - in
     - 192
     - ``clk``
     - source tags, three a lane
   * - ``disp_dst_valid``
     - in
     - 8
     - ``clk``
     - destination valid
   * - ``disp_dst_tag``
     - in
     - 64
     - ``clk``
     - destination tag
   * - ``disp_load``
     - in
     - 8
     - ``clk``
     - the op is a load
   * - ``disp_payload``
     - in
     - 512
     - ``clk``
     - payload
   * - ``iss_valid``
     - out
     - 8
     - ``clk``
     - port i carries an op of tile i
   * - ``iss_replay``
     - out
     - 8
     - ``clk``
     - the op is issued again after a squash
   * - ``iss_spec``
     - out
     - 8
     - ``clk``
     - the op is speculative and can be issued again
   * - ``iss_slot``
     - out
     - 48
     - ``clk``
     - payload slot, which names the op in its tile until it is final
   * - ``iss_load``
     - out
     - 8
     - ``clk``
     - the op is a load (ports 3 and 7 only)
   * - ``iss_src_valid``
     - out
     - 24
     - ``clk``
     - source valid
   * - ``iss_src_tag``
     - out
     - 192
     - ``clk``
     - source tags
   * - ``iss_dst_valid``
     - out
     - 8
     - ``clk``
     - destination valid
   * - ``iss_dst_tag``
     - out
     - 64
     - ``clk``
     - destination tag
   * - ``iss_payload``
     - out
     - 512
     - ``clk``
     - payload
   * - ``rel_valid``
     - out
     - 8
     - ``clk``
     - a speculative op of tile i is final
   * - ``rel_slot``
     - out
     - 48
     - ``clk``
     - its slot
   * - ``lp_miss_valid``
     - in
     - 2
     - ``clk``
     - miss on pipe p
   * - ``lp_miss_tag``
     - in
     - 16
     - ``clk``
     - destination tag of the missed load
   * - ``lp_fill_valid``
     - in
     - 2
     - ``clk``
     - fill on pipe p
   * - ``lp_fill_tag``
     - in
     - 16
     - ``clk``
     - destination tag of the filled load
   * - ``apb_psel``, ``apb_penable``, ``apb_pwrite``
     - in
     - 1 each
     - ``pclk``
     - APB4 control
   * - ``apb_paddr``
     - in
     - 12
     - ``pclk``
     - byte address
   * - ``apb_pwdata``
     - in
     - 32
     - ``pclk``
     - write data
   * - ``apb_pstrb``
     - in
     - 4
     - ``pclk``
     - byte strobes, honoured on writes
   * - ``apb_pprot``
     - in
     - 3
     - ``pclk``
     - ignored
   * - ``apb_prdata``
     - out
     - 32
     - ``pclk``
     - read data
   * - ``apb_pready``
     - out
     - 1
     - ``pclk``
     - transfer complete
   * - ``apb_pslverr``
     - out
     - 1
     - ``pclk``
     - transfer error

``disp_ready``, ``iss_valid``, ``iss_replay``, ``iss_spec``, ``iss_load``,
``rel_valid``, ``apb_pready`` and ``apb_pslverr`` carry a known value from the
first cycle after reset. The other fields of an issue port are meaningful only
while its ``iss_valid`` bit is high, and ``rel_slot`` only while its
``rel_valid`` bit is high.

Dispatch
--------

The block takes a group in each cycle in which ``disp_ready`` is high and at
least one bit of ``disp_valid`` is set. It then takes all lanes whose valid
bits are set, and no other. Any set of lanes may be valid, and lane order is
age order. While ``disp_ready`` is low nothing is taken, and rename may change
what it presents.

``disp_ready`` comes from a register. It is loaded high when at most two of
the ``GROUPS`` group buffer entries are occupied, MBIST is neither busy nor
draining, the throttle does not hold it and the core is out of reset. It is
loaded at the end of each cycle from the occupancy at the start of that cycle.
An entry is occupied from the cycle after its group is taken through the cycle
in which its last op is picked.

An op is picked for its tile only against a W0 credit. A tile returns no
credit while one of its ops still waits to issue or to be confirmed and 95 or
more later ops have entered the tile (the span hold of the specification,
Windows), so an op that waits long, behind a late fill or a long chain of
producers, can keep the group buffer full and ``disp_ready`` low until it
issues.

The throttle spaces taken groups. After each cycle in which the block takes a
group, ``disp_ready`` stays low for ``GAP`` cycles (the field of
``DISPATCH_THROTTLE``), on top of everything else that holds it low. A group
taken in cycle t is therefore followed by ``disp_ready`` low in cycles t+1 to
t+``GAP``, and the next group can be taken in cycle t+``GAP``+1 at the
earliest. The gap's length g is the value of ``GAP`` in cycle t. Put as the
register's load rule, the throttle holds ``disp_ready`` low for cycle c+1
when a group is taken in cycle c with g not 0, or when a gap that started in
cycle t < c has t+g > c. With ``GAP`` at 0 the block takes groups exactly as
without the throttle. The power manager uses the field to cap the issue rate
during a supply droop or a thermal event.

For each valid lane, rename must keep these rules.

* ``disp_tile`` names the tile, 0 to 7.
* ``disp_load`` is set only for tiles 3 and 7. A load for another tile is
  recorded in ``ERROR_STATUS`` and issued as an ordinary op.
* Each valid source names a register that is written by an older op (of an
  earlier group or a lower lane), or one that is already ready.
* The destination tag obeys the reuse rule (see Release).

Issue
-----

Port i carries ops of tile i only, at most one a cycle. An op is on its port at
least 8 cycles after its dispatch. The port shows the op's source and
destination tags and valid bits, its load flag and its payload, all as
dispatched, and its slot.

* ``iss_replay`` is high when the op was squashed and is issued again. The
  slot, payload and tags are the same as at its first issue.
* ``iss_spec`` is high when the op can still be squashed and issued again.
* ``iss_load`` is high only on ports 3 and 7. Port 3 feeds load pipe 0 and
  port 7 feeds load pipe 1. A load is not speculative, so it issues once, with
  ``iss_spec`` low.

A load is the only op that the block sends to a load pipe. All other ops go
to execution units, which use their payload.

Release
-------

An op issued with ``iss_spec`` low is final at that issue. An op issued with
``iss_spec`` high is final when ``rel_valid[i]`` is high with
``rel_slot[6*i +: 6]`` equal to its ``iss_slot``. Until then it can be issued
again, each time with ``iss_replay`` high. A release always comes after the
op's last issue, at least one cycle later. ``rel_valid[i]`` and
``iss_valid[i]`` can both be high in one cycle, and they then name different
ops.

The core must keep these rules:

* it retires an op only after the op is final,
* rename reuses a physical register only after all ops that read or write
  it are final and, where a load that wrote it missed, only after that load's
  fill,
* rename reuses a physical register no sooner than ``REUSE_CYCLES`` cycles
  after the last cycle in which it was a valid destination on any issue port
  or a tag on ``lp_fill_tag``.

The block does not check these rules. The testbench asserts them.

Load pipes
----------

A load that leaves on port 3 goes to pipe 0, and one on port 7 to pipe 1. A
pipe reports only misses.

* A miss for a load that was on its port in cycle t is reported in cycle
  t + ``LOAD_MISS_CYCLES`` with ``lp_miss_valid[p]`` high and the load's
  destination tag on ``lp_miss_tag``. A load without a miss in that cycle has
  hit, and its pipe must not report it later.
* The fill of a missed load comes at least one cycle after its miss, with its
  tag on ``lp_fill_tag``. The block does not use the pipe number of a fill.
* Each pipe reports at most one miss and one fill a cycle. Each miss is
  followed by one fill.

While the core is in reset the load-pipe inputs are ignored. The load pipes
must be reset with the block, so that no report arrives after the reset for a
load issued before it. Misses and fills are applied as usual while MBIST
drains or runs.

Clocks and resets
-----------------

Clock periods, modes and the phase generator are given in the specification.
At the boundary:

* ``rst_n`` and ``presetn`` may change at any time. Each is synchronised into
  its own domain.
* ``rst_n`` must be held low for at least 8 ``clk`` cycles, with ``clk``
  running. ``presetn`` must be held low for at least 4 ``pclk`` cycles, with
  ``pclk`` running.
* ``test_mode`` is static within a mode. ``scan_en`` changes only while all
  clocks are stopped low.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - State
     - Ports
   * - core in reset
     - ``disp_ready``, ``iss_valid`` and ``rel_valid`` low, ``lp_*`` ignored,
       APB transfers as given under Transfers and errors
   * - after core reset
     - ``disp_ready`` rises within 8 ``clk`` cycles of ``rst_n`` rising
   * - APB domain in reset
     - ``apb_pready`` and ``apb_pslverr`` low, no transfer taken
   * - after APB reset
     - the APB domain leaves reset within 3 ``pclk`` cycles of ``presetn``
       rising

APB registers
-------------

The register port is APB4 with 32-bit little-endian data. Registers are
decoded from all twelve bits of ``apb_paddr``, so an address that is not one
of the six offsets below, an unaligned one included, is unmapped.
``apb_pprot`` is ignored. On writes ``apb_pstrb`` is honoured per byte, so a
field changes only when the strobe of its byte is set. On reads it is ignored.

.. list-table::
   :header-rows: 1
   :widths: 10 20 12 10 48

   * - Offset
     - Name
     - Access
     - Domain
     - Reset value
   * - 0x000
     - ``ID``
     - RO
     - APB
     - 0x1B0A_0002 (constant)
   * - 0x004
     - ``STATUS``
     - RO
     - both
     - 0x0000_0000 outside core reset, 0x0000_0001 during it
   * - 0x008
     - ``MBIST_CONTROL``
     - WO, reads 0
     - core
     - 0x0000_0000
   * - 0x00C
     - ``MBIST_RESULT``
     - RO
     - core
     - 0x0000_0000
   * - 0x010
     - ``ERROR_STATUS``
     - RW1C
     - core
     - 0x0000_0000
   * - 0x014
     - ``DISPATCH_THROTTLE``
     - RW
     - core
     - 0x0000_0000

Core-domain registers are reset by the core reset only, so they keep their
values through an APB reset. Bits not listed below read 0 and ignore writes.

STATUS
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``CORE_RESET``
     - 1 while the core domain is in reset, as seen in the APB domain through
       a synchroniser
   * - 1
     - ``MBIST_BUSY``
     - 1 from an accepted start until the run ends, drain included
   * - 2
     - ``MBIST_DONE``
     - 1 after a run has ended, until the next start or a core reset
   * - 3
     - ``MBIST_FAIL``
     - 1 when any bit of ``MBIST_RESULT`` is set
   * - 4
     - ``DRAINING``
     - 1 while a start waits for the block to empty

A ``STATUS`` read never ends with an error. During a core reset it reads with
bit 0 set and bits 1 to 4 clear.

MBIST_CONTROL
~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``START``
     - writing 1 starts MBIST when ``MBIST_BUSY`` is 0, and is ignored
       without error while it is 1

A start clears ``MBIST_DONE``, ``MBIST_FAIL`` and ``MBIST_RESULT``, sets
``MBIST_BUSY`` and ``DRAINING``, and drops ``disp_ready``. When the block is
empty ``DRAINING`` clears and the test runs. At the end ``MBIST_RESULT`` is
written, ``MBIST_DONE`` is set, ``MBIST_BUSY`` clears and ``disp_ready`` may
rise again. ``disp_ready`` rises 645 core cycles after the first cycle in
which the block counts as empty (*Baroque-IQ specification*, section Memories
and MBIST). Software polls ``MBIST_DONE``. Reads of ``MBIST_CONTROL`` return
0 and are answered in the APB domain.

MBIST_RESULT
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 7:0
     - ``FAIL``
     - bit k is set when the payload SRAM of tile k failed in the last run

ERROR_STATUS
~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 0
     - ``LOAD_TILE``
     - sticky, set when a load lane is aimed at a tile other than 3 or 7
   * - 1
     - ``OVERFLOW``
     - sticky, set when a further offence arrives while ``LOAD_TILE`` is 1
   * - 6:4
     - ``TILE``
     - target tile of the first offending op since the last clear
   * - 10:8
     - ``LANE``
     - lane of the first offending op since the last clear

Writing 1 to bit 0 clears all four fields. ``TILE`` and ``LANE`` are recorded
only when ``LOAD_TILE`` goes from 0 to 1. When several lanes of one group
offend, the lowest lane is recorded, and the group counts as one offence.

``OVERFLOW`` tells software that offences were lost. It is set at the ``clk``
edge at which an offending group's error arrives while ``LOAD_TILE`` is
already 1, unless a clear takes effect at the same edge. A clear takes effect
at the edge at which the core raises its acknowledge of the write. An error
that meets a clear becomes the new first error, so ``LOAD_TILE`` ends set
with the new op's tile and lane, and ``OVERFLOW`` ends 0. ``OVERFLOW`` is
cleared by the core reset only and keeps its value through an APB reset, as
the other fields do.

A read of ``ERROR_STATUS`` takes all four fields from the ``clk`` edge at
which the core raises its acknowledge, as they stood before that edge. An
error or clear that takes effect at that edge shows in the next read.

``OVERFLOW`` and the ``ID`` value 0x1B0A_0002 came with release 2.1, which
was made on release 2.0's layout in the metal layers alone. Release 2.2 holds
them in its RTL. Bit 1 reads 0 on earlier releases.

DISPATCH_THROTTLE
~~~~~~~~~~~~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 10 20 70

   * - Bit
     - Field
     - Meaning
   * - 3:0
     - ``GAP``
     - cycles for which ``disp_ready`` stays low after each cycle in which a
       group is taken, 0 to 15

The core domain writes ``GAP`` at the ``clk`` edge at which it raises its
acknowledge of the write's request, so exactly one ``clk`` edge switches the
value. A group taken in the cycle that ends with that edge starts a gap of the
old length, and a group taken in any later cycle one of the new length. A gap
that is running when ``GAP`` changes runs to its end with the length that it
started with. The switching edge comes after the ``pclk`` edge at which the
transfer's access phase (``apb_psel`` and ``apb_penable`` high) is first
sampled, and at least two ``pclk`` cycles before the ``pclk`` edge at which
``apb_pready`` is sampled high. Between those two ``pclk`` edges the
synchronisers decide where it falls. Every group taken before the first edge
therefore uses the old value, every group taken after the second edge the new
one, and the groups in between switch from old to new once.

A read returns ``GAP`` in bits 3:0 and crosses to the core like the other
core-domain registers. A write crosses to the core like any write, whatever
its strobes. The address, direction, strobe and data of a transfer are held
in the APB domain from the request until the acknowledge returns, and the APB
reset does not clear them, so ``GAP`` only ever takes its old value or a
written one.

Offset 0x014 was unmapped before release 1.1, which added the register as an
ECO. Release 2.0 holds it in its RTL.

Releases
~~~~~~~~

You can tell the releases apart with at most two reads.

.. list-table::
   :header-rows: 1
   :widths: 14 22 30 34

   * - Release
     - ``ID``
     - Read of 0x014
     - ``ERROR_STATUS`` bit 1
   * - 1.0
     - 0x1B0A_0001
     - ends with ``apb_pslverr``
     - reads 0
   * - 1.1 and 2.0
     - 0x1B0A_0001
     - returns ``GAP``
     - reads 0
   * - 2.1 and 2.2
     - 0x1B0A_0002
     - returns ``GAP``
     - ``OVERFLOW``

Releases 1.1 and 2.0 behave alike at the ports and registers. Release 2.0
adds spare cells only. Releases 2.1 and 2.2 map the same registers and obey
the same rules at the ports. Release 2.2 differs only in the order and timing
of issue: an op behind a head whose producer's bypass is cut issues a cycle
earlier, a squashed op replays as soon as it is ready however long its fill
took, and a tile may hold back new ops under a span hold (see Dispatch).

Transfers and errors
~~~~~~~~~~~~~~~~~~~~

A transfer that the APB domain answers itself takes one wait state. These
are reads of ``ID`` and ``MBIST_CONTROL``, transfers that end in an error at
once (an unmapped offset, a write to ``ID``, ``STATUS`` or ``MBIST_RESULT``,
and any transfer to a core register while ``CORE_RESET`` is 1), and
``STATUS`` reads while ``CORE_RESET`` is 1. A transfer to a core-domain
register crosses to the core through a request and acknowledge handshake and
holds ``apb_pready`` low until it is done, which takes about four wait states
at a 10 ns ``pclk``. The testbench treats ``apb_pready`` held low for more
than 16 ``pclk`` cycles outside an APB reset as a hang. This bound holds in
``func``. In ``capture``, where the APB domain runs on ``clk``, a transfer can
wait up to 40 cycles after a core reset.

A transfer ends with ``apb_pslverr`` high, and has no effect, in these cases:

* an unmapped offset,
* a write to ``ID``, ``STATUS`` or ``MBIST_RESULT``,
* any transfer to 0x008, 0x00C, 0x010 or 0x014 while ``CORE_RESET`` is 1.

``apb_prdata`` is 0 on an error. On a write its value is free. A write to
``MBIST_CONTROL``, ``ERROR_STATUS`` or ``DISPATCH_THROTTLE`` whose strobes do
not cover bit 0 completes without error and has no effect, unless
``CORE_RESET`` is 1, in which case it ends with an error like any transfer to
a core register.
``GAP`` lies in byte 0, so ``apb_pstrb[0]`` alone decides whether a write
changes it.

Tile ports
----------

The tile ``iq_tile`` has all its ports on its spine edge. Each input except
``clk``, ``rst``, ``load_pipe`` and the scan ports goes to a flop in the tile
first, and each output comes from a flop. Timing is given for an op selected
in tile cycle s, or for the pipeline cycle of the block.

.. list-table::
   :header-rows: 1
   :widths: 20 7 12 16 45

   * - Port
     - Dir
     - Width
     - Timing
     - Meaning
   * - ``clk``
     - in
     - 1
     -
     - tile clock root, ``clk`` or the pair's shift phase
   * - ``rst``
     - in
     - 1
     -
     - synchronous reset, active high, from a spine register
   * - ``load_pipe``
     - in
     - 1
     - static
     - 0 for tile 3, 1 for tile 7, 0 elsewhere
   * - ``scan_en``
     - in
     - 1
     -
     - shift enable
   * - ``scan_in``
     - in
     - ``TILE_CHAINS``
     -
     - chain inputs
   * - ``scan_out``
     - out
     - ``TILE_CHAINS``
     -
     - chain outputs, low in the RTL
   * - ``in_valid``
     - in
     - 1
     - cycle 3
     - one op from the crossbar
   * - ``in_src_valid``
     - in
     - 3
     - cycle 3
     - source valid
   * - ``in_src_tag``
     - in
     - 24
     - cycle 3
     - source tags
   * - ``in_dst_valid``
     - in
     - 1
     - cycle 3
     - destination valid
   * - ``in_dst_tag``
     - in
     - 8
     - cycle 3
     - destination tag
   * - ``in_load``
     - in
     - 1
     - cycle 3
     - load flag
   * - ``in_slot``
     - in
     - 6
     - cycle 3
     - payload slot
   * - ``clr_valid``
     - in
     - 8
     - cycle 2
     - dispatch clears, one a lane
   * - ``clr_tag``
     - in
     - 64
     - cycle 2
     - cleared tags
   * - ``wake_in_valid``
     - in
     - 8
     - s+2
     - wakeup lane k from tile k, own lane held low by the spine
   * - ``wake_in_tag``
     - in
     - 64
     - s+2
     - woken tags
   * - ``wake_in_mask``
     - in
     - 32
     - s+2
     - 4 bits a lane
   * - ``wake_in_own``
     - in
     - 8
     - s+2
     - the mask is the load's own bin, honoured on lanes 3 and 7 only
   * - ``miss_valid``
     - in
     - 2
     - m+2
     - miss, one a pipe
   * - ``miss_tag``
     - in
     - 16
     - m+2
     - tag of the missed load
   * - ``miss_bin``
     - in
     - 4
     - m+2
     - bin of the missed load, 2 bits a pipe
   * - ``fill_valid``
     - in
     - 2
     - m+2
     - fill, one a pipe
   * - ``fill_tag``
     - in
     - 16
     - m+2
     - filled tag
   * - ``iss_valid``
     - out
     - 1
     - s+1
     - issued op
   * - ``iss_replay``
     - out
     - 1
     - s+1
     - issued again after a squash
   * - ``iss_spec``
     - out
     - 1
     - s+1
     - issued speculatively
   * - ``iss_load``
     - out
     - 1
     - s+1
     - load flag
   * - ``iss_bin``
     - out
     - 2
     - s+1
     - own bin of an issued load, meaningful only with ``iss_load``
   * - ``iss_src_valid``
     - out
     - 3
     - s+1
     - source valid
   * - ``iss_src_tag``
     - out
     - 24
     - s+1
     - source tags
   * - ``iss_dst_valid``
     - out
     - 1
     - s+1
     - destination valid
   * - ``iss_dst_tag``
     - out
     - 8
     - s+1
     - destination tag
   * - ``iss_slot``
     - out
     - 6
     - s+1
     - payload slot
   * - ``wake_out_valid``
     - out
     - 1
     - s+1
     - wakeup of the selected op's destination
   * - ``wake_out_tag``
     - out
     - 8
     - s+1
     - its tag
   * - ``wake_out_mask``
     - out
     - 4
     - s+2
     - its mask, one cycle after the tag
   * - ``wake_out_own``
     - out
     - 1
     - s+2
     - the mask is the load's own bin
   * - ``free_valid``
     - out
     - 2
     -
     - lane 0 frees a slot at a non-speculative issue (with ``iss_*``),
       lane 1 at a shadow exit, which is also the release
   * - ``free_slot``
     - out
     - 12
     -
     - 6 bits a lane
   * - ``credit_valid``
     - out
     - 1
     -
     - a W0 entry left, or a credit owed from a span hold is returned
       (specification, Windows)
   * - ``idle``
     - out
     - 1
     -
     - no op in the input register, the windows, the shadow buffer or the
       issue register, and no credit owed

In the timing column, an input marked cycle n or s+n is driven by the spine in
that cycle and loaded into the tile's input register at its end. m is the
cycle of the report on the block's load-pipe port. Wakeup lane k is
``wake_in_tag[8*k +: 8]`` for tags and ``wake_in_mask[4*k +: 4]`` for masks,
and pipe p uses ``miss_tag[8*p +: 8]`` and ``miss_bin[2*p +: 2]``. A bin
number is 2 x pipe + (epoch number mod 2), and mask bit b stands for bin b.
In a cycle without an issue the tile's ``iss_*`` fields other than
``iss_bin`` are zero.

Where requests meet
-------------------

This table gives the outcome wherever two requests can meet on one register,
slot or resource, or says that the order is free.

.. list-table::
   :header-rows: 1
   :widths: 32 68

   * - Case
     - Outcome
   * - clear and wakeup of one tag in one cycle
     - The clear wins and the entry ends not ready with an empty mask. Legal
       traffic does not do this, because of the reuse rule.
   * - clear and fill or miss of one tag in one cycle
     - The clear wins. Legal traffic does not do this.
   * - miss and fill of one tag in one cycle
     - A protocol error, because the fill must come at least one cycle later.
       The miss wins on the ready bit and the fill clears the mask, so the
       entry ends not ready with an empty mask until a later fill. The squash
       of the miss's bin takes place as usual.
   * - fill and wakeup of one tag in one cycle
     - The fill wins. Legal traffic does not do this.
   * - miss of bin b and a wakeup arriving in the same cycle, or up to three
       cycles later
     - A wakeup whose mask holds b with the own bit clear is dropped. A
       wakeup with the own bit set, or whose mask lacks b, is applied. A local
       destination write in the miss cycle whose mask holds b and whose own
       bit is clear is written not ready.
   * - miss for a load whose bin another load that hit shares
     - The hitting load's register keeps its ready bit, and its wakeups are
       never dropped. Ops that read it through an inherited mask holding the
       bin are squashed and replayed, and they give the right result.
   * - misses on both pipes in one cycle
     - Both are applied. An op whose mask holds either bin is squashed.
   * - miss and the clear of a bin in one cycle
     - The bins always differ, and different bins act independently.
   * - miss with no load on that pipe's port ``LOAD_MISS_CYCLES`` earlier
     - A protocol error that the block does not record. The miss has no bin
       and is dropped.
   * - two lanes of one group for one tile
     - The lower lane is sent first. The higher lane follows at the earliest
       one cycle later and is younger in the tile.
   * - read and write of one SRAM slot in one cycle
     - Does not happen. An op reaches its tile at least three cycles after its
       payload is written, and a freed slot is written again at least two
       cycles after its last read. MBIST does not read and write one word in
       the same cycle.
   * - two slot frees of one tile in one cycle
     - Both are taken, one on each free lane.
   * - issue and release on one port in one cycle
     - Both are shown, for different ops.
   * - APB transfer during a core reset
     - ``ID`` reads normally. ``STATUS`` reads without error, with bit 0 set
       and bits 1 to 4 clear. Any transfer to 0x008, 0x00C, 0x010 or 0x014
       ends with ``apb_pslverr`` and has no effect. A transfer counts as
       during the reset when ``CORE_RESET`` reads 1 at its access phase. A
       core-register transfer taken earlier crosses to the core. It ends with
       ``apb_pslverr`` and no effect if its request reaches the core during
       the reset or in the first 3 of the 31 cycles after the reset in which
       the core serves no request, and normally, with its effect, if the
       request arrives later.
   * - APB transfer to a core register when the core reset begins
     - If the core answered it first, it ends normally and any effect is
       undone by the reset. Otherwise it ends with ``apb_pslverr`` and no
       effect once the APB domain has seen the reset for 4 ``pclk`` cycles,
       or when the core answers it with an error after a shorter reset. A
       ``STATUS`` read ends without error and reads 0x0000_0001. It does not
       hang.
   * - APB transfer in the first cycle after a core reset
     - ``CORE_RESET`` clears a few ``pclk`` cycles after ``rst_n`` rises. A
       transfer to a core register ends with ``apb_pslverr`` and no effect
       while ``CORE_RESET`` still reads 1, and normally after that. The core
       domain serves no request for 31 ``clk`` cycles after it leaves reset,
       so that the APB domain has seen or dropped any acknowledge from before
       the reset (about four ``pclk`` cycles at 10 ns). A request already
       waiting in the first 3 of those cycles was made before or during the
       reset, and it is answered with an error and no effect. A transfer can
       therefore see extra wait states, and it does not hang.
   * - dispatch in the first cycle after a core reset
     - Nothing is taken until ``disp_ready`` is high. The first group taken is
       handled normally.
   * - load-pipe report in the first cycle after a core reset
     - Taken normally once the core domain is out of reset. No load can be
       outstanding then, so a legal pipe reports nothing.
   * - APB transfer during an APB reset
     - Not taken. ``apb_pready`` stays low. A transfer that the master keeps
       presented is taken when the domain leaves reset and completes
       normally.
   * - APB transfer in flight when the APB reset begins
     - It is abandoned. A write to a core register may or may not have taken
       effect, and the order is free. The core side returns to idle and does
       not hang.
   * - APB transfer in the first cycle after an APB reset
     - Taken when the domain leaves reset, and completes normally. It may see
       extra wait states while the handshake returns to idle.
   * - MBIST start with traffic in flight
     - Groups taken before ``disp_ready`` falls are issued, replayed and
       released as usual, and misses and fills are applied. The test starts
       only when the block is empty, so it needs all outstanding fills.
   * - MBIST start while busy
     - Ignored without error.
   * - core reset during MBIST
     - MBIST aborts and its status clears.
   * - load for a tile other than 3 or 7
     - The load flag is cleared and the op issues as an ordinary op with
       ``iss_load`` low. ``ERROR_STATUS`` records it as given above.
   * - new offending load in the cycle of an ``ERROR_STATUS`` clear
     - The new offence wins. ``LOAD_TILE`` ends set, with the new op's tile
       and lane, and ``OVERFLOW`` ends 0.
   * - offending load while ``LOAD_TILE`` is 1
     - ``OVERFLOW`` is set at the edge at which the error arrives. ``TILE``
       and ``LANE`` keep the first op's values.
   * - ``ERROR_STATUS`` read at the edge at which ``OVERFLOW`` or
       ``LOAD_TILE`` is set or cleared
     - The read returns the fields from before that edge. The next read
       returns the new values.
   * - offending load in the first cycle after a core reset
     - No error can arrive until a group is taken, and the reset has cleared
       ``LOAD_TILE``, so the first offence is recorded as the first error and
       ``OVERFLOW`` stays 0.
   * - offending load in the first cycle after an APB reset
     - Recorded as at any time, since the core domain kept running. If
       ``LOAD_TILE`` was 1 before the reset, ``OVERFLOW`` is set.
   * - ``ID`` or ``ERROR_STATUS`` transfer in the first cycle after a reset
     - ``ID`` reads 0x1B0A_0002 in every case, because the APB domain answers
       it. ``ERROR_STATUS`` behaves as every core register: after a core
       reset it ends with ``apb_pslverr`` while ``CORE_RESET`` reads 1 and then
       reads 0. After an APB reset alone it completes normally and reads the
       fields from before the reset.
   * - ``DISPATCH_THROTTLE`` write and a group taken in one cycle
     - A group taken in the cycle that ends with the core's acknowledge of the
       write starts a gap of the old ``GAP``. A group taken in the next cycle
       cannot occur if that gap is not 0, and starts a gap of the new
       ``GAP`` if it is.
   * - ``DISPATCH_THROTTLE`` write while a gap runs
     - The gap runs to its end with its old length. The new ``GAP`` applies
       from the next group taken. A write of 0 therefore does not end a
       running gap early.
   * - MBIST start while a gap runs
     - The gap runs on beside the MBIST hold. If the gap ends before the hold
       reaches ``disp_ready``, ``disp_ready`` can rise for one cycle and a
       group can be taken, as at any start. Such a group is issued, replayed
       and released as usual before the test. ``disp_ready`` rises after the
       test when the hold ends. ``GAP`` keeps its value through the test,
       and a ``DISPATCH_THROTTLE`` transfer during the test is served
       normally.
   * - MBIST drain and the throttle
     - The block counts as empty only when ``disp_ready`` is low and no gap
       is running, because ``disp_ready`` can rise in the cycle after a gap's
       last cycle. A gap that started in cycle t runs in cycles t+1 to
       t+g, so a start during it begins the test as on a block that became
       empty in cycle t+g+1. At ``GAP`` 0 no gap runs, and the drain takes
       exactly as long as in release 1.0.
   * - core reset with ``GAP`` set or a gap running
     - ``GAP`` reads 0 after the reset, and the running gap ends. The first
       group after the reset is taken when ``disp_ready`` rises as usual.
       A ``DISPATCH_THROTTLE`` write in flight when the reset begins is
       handled as for any core register (above): if it ended normally its
       effect is undone by the reset.
   * - APB reset with ``GAP`` set or a gap running
     - ``GAP`` keeps its value and a running gap runs on, since both are in
       the core domain. A ``DISPATCH_THROTTLE`` write in flight when the APB
       reset begins either takes effect or has none, so ``GAP`` ends with its
       old value or the written one, and never with another.
   * - ``DISPATCH_THROTTLE`` transfer in the first cycle after a reset
     - As for every core register: after a core reset it ends with
       ``apb_pslverr`` while ``CORE_RESET`` reads 1, and normally after that.
       After an APB reset alone it is taken when the domain leaves reset and
       completes normally. A read returns the value that ``GAP`` holds at the
       end of the reset, which is the value from before it, or the written
       one where the reset abandoned a write.
   * - replayed op and register reuse
     - Cannot happen while rename keeps the reuse rule, because an op that
       can still replay is not final. The block does not check the rule.
