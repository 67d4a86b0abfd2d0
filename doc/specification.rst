Baroque-IQ specification
========================

Baroque-IQ is the issue scheduler of one core of a server processor, built in
ASAP7 for an 800 MHz core clock. Rename dispatches a group of up to eight
micro-ops a cycle. The top level, called the spine, steers each op through an
8x8 crossbar to one of eight identical issue tiles and keeps its 64-bit payload
in that tile's SRAM. Each tile holds its ops in four cascaded in-order windows,
checks only the window heads against its own copy of a 256-entry scoreboard and
issues at most one op a cycle. Issued destination tags are broadcast to all
tiles. Loads wake their dependents speculatively, and a miss reported by one of
the two load pipes squashes those dependents and replays them from a per-tile
shadow buffer. The block issues on eight ports, one for each tile.

You will find the ports, their protocols and the register map in
*Baroque-IQ interface*.

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Name
     - Value
     - Meaning
   * - ``WINDOW_DEPTH``
     - 8
     - Entries in each window, a parameter of ``iq_tile``. Legal from 8 to 16.
       The depth whose tile comes nearest 26,000 cells (see Sizes).
   * - ``WINDOWS``
     - 4
     - Windows W0 to W3 in each tile.
   * - ``SHADOW_DEPTH``
     - 16
     - Shadow buffer entries in each tile.
   * - ``EPOCH_CYCLES`` (E)
     - 16
     - Cycles in one epoch of load speculation.
   * - ``LOAD_MISS_CYCLES``
     - 4
     - Cycles from a load on the issue port to its miss report.
   * - ``REUSE_CYCLES``
     - 16
     - Least distance from the last wakeup or fill of a physical register to
       its reuse by rename.
   * - ``GROUPS``
     - 4
     - Entries of the spine's group buffer.
   * - Slots
     - 64
     - Payload slots of each tile, one SRAM word each.
   * - Registers
     - 256
     - Physical registers, so 8-bit tags and 256 scoreboard entries.
   * - ``TILE_CHAINS``
     - 9
     - Scan chains in a tile (see Scan).
   * - ``SCAN_CHAINS``
     - 85
     - Scan chains of the block, 8 x ``TILE_CHAINS`` tile chains, 12 spine
       chains and 1 APB-domain chain (see Scan).

Hierarchy
---------

.. list-table::
   :header-rows: 1
   :widths: 15 20 35 30

   * - Level
     - Module
     - Instances
     - Hardened as
   * - tile
     - ``iq_tile``
     - ``u_tile0`` to ``u_tile7``
     - one macro, placed eight times
   * - block
     - ``baroque_iq``
     - top
     - spine logic with 8 SRAMs and 8 tiles as macros

Tiles 0 to 3 form the north row and tiles 4 to 7 the south row. Tile k and
tile k+4 share column k and form tile pair k. The payload SRAM of tile k is
``u_ram<k>``, an ``iq_payload_ram`` wrapper around ``fakeregfile_64x64``.
SRAMs, clock gates, clock multiplexers, synchronisers and reset synchronisers
are always instantiated through their wrappers (``iq_payload_ram``,
``iq_clock_gate``, ``iq_clock_mux``, ``iq_sync`` and ``iq_reset_sync``).

Pipeline
--------

Cycle 0 is the cycle in which ``disp_ready`` is high and at least one bit of
``disp_valid`` is set. A value is called valid in cycle n when the register
that holds it was loaded at the rising edge that ends cycle n-1.

.. list-table::
   :header-rows: 1
   :widths: 8 72 20

   * - Cycle
     - Action
     - Place
   * - 0
     - The group is on the dispatch port. At the end of the cycle it is
       written into a free group buffer entry, and the dispatch input
       register takes its clears and the load error.
     - west end
   * - 1
     - The group buffer holds the group and its destination tags leave the
       input register as scoreboard clears. For each tile the crossbar picks
       the oldest pending op for that tile, if the tile has a W0 credit and a
       free slot, and allocates the slot. The crossbar registers its choice.
     - west end
   * - 2
     - The chosen op is read from the group buffer, travels to its column and
       the column register loads. The payload is written into the tile's SRAM
       at the end of the cycle.
     - spine
   * - 3
     - The column register drives the tile's ``in_*`` ports. The tile input
       register loads.
     - tile edge
   * - 4
     - The op is written into the tail of W0.
     - tile
   * - 5
     - The op is a W0 head. Head check and select run (the one-cycle loop) and
       the tile issue register loads. This is cycle s of the tile pipeline.
     - tile
   * - 6
     - The tile drives its ``iss_*`` outputs. The spine registers the tags
       beside the column and presents the slot to the SRAM read address, which
       the SRAM samples at the end of the cycle.
     - column
   * - 7
     - The SRAM read data and the registered fields travel east. The east
       issue register loads.
     - spine
   * - 8
     - The op is on the issue port.
     - east end

Latency bounds
~~~~~~~~~~~~~~

The testbench checks the following bounds on the ports.

#. An op reaches its issue port at most 8 cycles after its dispatch when its
   sources are ready and its tile is free. The design gives 8. The testbench
   reads "free" as given under Verification.
#. A dependent op in the same tile that is waiting at a head is on the issue
   port exactly one cycle after its producer.
#. A dependent op in another tile that is waiting at a head is on the issue
   port at most 4 cycles after its producer. The design gives 4 for
   all pairs of tiles.

Both dependency bounds hold for speculative producers too, with three
exceptions:

* a load whose source is speculative waits until that source is confirmed,
* an op whose tile's shadow buffer is full waits at its head for a free entry,
* a same-tile dependent of a speculative non-load producer that was
  selected in a cycle with a miss loses its bypass and issues later.

Clears and wakeups
~~~~~~~~~~~~~~~~~~

A clear travels from the dispatch input register (valid in cycle 1) through the
spine broadcast register (valid in cycle 2) to the tile's clear input register
(valid in cycle 3). All tiles write their scoreboards at the end of cycle 3,
and the heads see the clear from cycle 4. The clear is therefore in place
before any op of the same or a later group reaches a head (cycle 5), and before
the op's own wakeup.

Take a producer selected in tile A in cycle s.

* In cycle s+1 the heads of tile A compare their sources with the tag selected
  in cycle s (the bypass), so a dependent in tile A can be selected in s+1.
  Tile A writes the destination into its own scoreboard, with its mask, at the
  end of s+2 (see Tile pipeline).
* Tile A drives ``wake_out_valid`` and ``wake_out_tag`` in s+1, and
  ``wake_out_mask`` and ``wake_out_own`` in s+2. Both come from registers.
* The spine registers the tag once more beside the column (valid in s+2) and
  carries the mask straight through. Tag and mask reach the ``wake_in``
  register of all other tiles at the end of s+2. Cycle s+3 is called the
  arrival.
* Tile B writes its scoreboard at the end of s+3 and can select the dependent
  in s+4, which puts it on its port 4 cycles after the producer.

The spine delivers wakeup lane k, the wakeup of tile k, to all tiles except
tile k, whose own lane is held at zero.

Tile
----

Windows
~~~~~~~

Each tile has four in-order windows of ``WINDOW_DEPTH`` entries. A window is
a head register in front of a ring, so the select loop never reads through
the ring's multiplexer. An entry contains the three source valid bits and
tags, the destination valid bit and tag, the load flag, the 6-bit slot and an
8-bit age. The payload stays in the SRAM.

The age is a tile-local sequence number given at entry to W0 and compared
modulo 256, which orders two ages correctly while they differ by less than
128. An op is live while it is in a window, in the issue register or in the
shadow buffer. Its distance is the next age to be given minus its own, modulo
256. A squashed op waits for its load's fill, which has no latest time, so
the distance is bounded by a rule. While any live op has a distance of 96 or
more (the span hold), the tile returns no W0 credit. The credits of entries
that leave W0 during the hold are owed and are returned one a cycle after it
ends. The spine can then send at most ``WINDOW_DEPTH`` more ops, so no
distance exceeds 95 + ``WINDOW_DEPTH``, at most 111, and two live ages
differ by less than 128. The hold acts whenever a live op waits while about
a hundred younger ops enter its tile, for example a squashed op or an
unready head behind a late fill or a long chain of producers. The tile's new
ops then wait in the group buffer, which can fill and hold ``disp_ready`` low
for every tile until the op leaves.

The op from the tile input register enters the tail of W0. W0 always has room
because the crossbar sends an op only against a W0 credit.

Tile pipeline
~~~~~~~~~~~~~

An op selected in cycle s passes three stages.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Cycle
     - Action
   * - s
     - Head check and select. The issue register loads at the end of the
       cycle.
   * - s+1
     - The issue register drives ``iss_*``, ``wake_out_valid`` and
       ``wake_out_tag``. The mask stage reads the masks of the op's three
       sources from the scoreboard, with a bypass from the held write, and
       forms the op's mask. The held write register and the wakeup mask
       register load at the end of the cycle.
   * - s+2
     - ``wake_out_mask`` and ``wake_out_own`` are driven. The held write is
       written into the scoreboard at the end of the cycle.

The mask is therefore out of the one-cycle loop, which runs from the
scoreboard read at each head, through the ready check and select, to the
bypass compare of the next cycle. The scoreboard write reaches all 256
entries from flops.

Head check
~~~~~~~~~~

In each cycle t the window heads and the replay head are checked. A source is
ready when one of these holds:

* its scoreboard ready bit is set,
* its tag is the destination of the op selected in t-1 (the bypass) and that
  bypass is not cut,
* its tag is the destination of the held write of the op selected in t-2,
  and that op was not squashed.

A source is speculative when the place that makes it ready shows a mask: the
scoreboard's speculative bit (mask not empty), a bypassed op that was
speculative or a load, or a held write with a mask. The speculative bit is
stored beside the ready bit, so the head check needs no mask read. A head is
ready when all its valid sources are ready.

A ready head may be selected when both of these rules allow it:

* the load rule: the head is not a load, or none of its sources is
  speculative,
* the shadow rule: none of its sources is speculative, or the shadow buffer
  has a free entry after counting the op selected in the previous cycle
  that has not yet taken its entry. An entry that leaves in this cycle is
  reused from the next one.

The bypass of the op selected in cycle s is cut only when that op is
speculative, is not a load and a miss is applied in cycle s. Its mask is not
known until s+1, so it may hold the missed bin.

Select
~~~~~~

Select is oldest first and picks at most one op a cycle. All ops in window
k+1 are older than those still in window k, so the window heads rank W3, W2,
W1, W0 by position. The replay head is compared by age with the window head
that wins among the windows alone, and the older of the two is selected.
``iss_spec`` is the speculation seen at select. It is high when any source of
the selected op is speculative.

Move
~~~~

An unready head of W0, W1 or W2 moves to the tail of the next window if that
window has room after the changes of this cycle. All windows move in the same
cycle. An unready head of W3 waits where it is. Two other kinds of head also
stay where they are:

* a head whose sources are all ready or being woken in this cycle stays, so
  that it can be selected in the next cycle. A source is being woken by an
  accepted wakeup, a fill or the op selected in this cycle,
* a head that is held only by the load rule or the shadow rule stays.

A head whose bypass was cut is not being woken, so it moves.

``credit_valid`` pulses for each entry that leaves W0, by issue or by move,
unless a span hold is in force (see Windows). Only the head can leave, so at
most one credit is returned a cycle.

Scoreboard
~~~~~~~~~~

Each tile has its own scoreboard of 256 entries. An entry contains a ready
bit, a 4-bit load-dependence mask, an own bit (the mask is the register's own
load bin) and the speculative bit (mask not empty). At reset all entries are
ready with empty masks.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Event
     - Effect on the entry of its tag
   * - dispatch clear
     - ready, mask and own all cleared
   * - miss of the register's own load
     - ready cleared, mask and own kept
   * - fill
     - ready set, mask and own cleared
   * - wakeup, arriving
     - ready set, mask and own taken from the wakeup
   * - local write (held write)
     - ready set unless the op was squashed or a miss of a bin in its mask is
       applied in this cycle with the own bit clear, mask and own taken from
       the op
   * - bin clear of bin b
     - bit b removed from the mask
   * - miss kill of bin b
     - ready cleared when the mask holds b and own is clear

When several events meet on one entry in one cycle, the higher row of the
table wins. The own bit of an arriving wakeup is honoured only on lanes 3 and
7, because only tiles 3 and 7 issue loads.

The mask of a selected load is its own bin, with the own bit set. Under the
load rule a load has no speculative source. The mask of any other op is the
OR of the masks of its valid sources, with the own bit clear.

In a cycle without an issue the tile's ``iss_*`` fields are zero, except
``iss_bin``, which is meaningful only with ``iss_load``.

Speculative wakeup and replay
-----------------------------

Bins and epochs
~~~~~~~~~~~~~~~

Only loads start speculation, and all wakeups go out at once. A bin stands
for the loads that one pipe selected in one epoch, and its number is
2 x pipe + (epoch number mod 2). There are four bins, and bit b of a mask
stands for bin b. Tile 3 sends its loads to pipe 0 and tile 7 to pipe 1. A
tile learns its pipe from the static input ``load_pipe``. An epoch is
E = ``EPOCH_CYCLES`` cycles long. All tiles leave reset in the same cycle and
count epochs from it in lockstep. A load takes the bin of the epoch in which
it is selected.

Bin {p, n mod 2} dies at the start of the first cycle of epoch n+2, and it is
dead throughout that cycle. Its bit is removed from all scoreboard and shadow
buffer masks, from the mask formed in that cycle for the op selected in the
last cycle of the previous epoch, from the local write of that cycle, and from
wakeups that arrive in the first three cycles of the epoch, which were sent
before it. A register or shadow entry whose mask becomes empty is confirmed.
A head reads each source's speculative bit as it stood at the start of the
cycle, before that cycle's bin clear, and a source bypassed from the op
selected in the previous cycle carries that op's own ``iss_spec``. This keeps
the bin clear out of the one-cycle loop. So an op selected in the first cycle
of its bins' death, or one that bypasses from an op issued with ``iss_spec``
in the previous cycle in the same tile, issues with ``iss_spec`` high. Its
mask then comes out empty, it enters the shadow buffer and it is released at
the next shadow exit. A load held by the load rule issues one cycle later in
that case.

A load selected in cycle s has its miss applied in all tiles in cycle s + M,
with M = 10: 3 cycles from select to the issue port, ``LOAD_MISS_CYCLES`` to
the miss port, and 3 registers from the east edge to the tile. Wakeups that
carry its bin are dropped up to cycle s + M + 3. The last load of epoch n is
selected in cycle (n+1)E - 1, and its bin dies at (n+2)E, so the epoch must
satisfy E >= M + 3. E = 16 leaves three cycles spare. A miss for a bin
therefore always comes before that bin's clear, and a miss and the clear of a
different bin in one cycle act independently. The Murphi pipeline model keeps
the same relation at its scaled sizes (M = 5, E = 8) and fails at E = 7.

Miss
~~~~

A miss reaches all tiles in the same cycle c on ``miss_valid``, ``miss_tag``
and ``miss_bin``. The spine attaches the bin (see Spine). In cycle c each
tile does the following.

* The ready bit of ``miss_tag`` is cleared. Its mask stays at the load's own
  bin until the fill.
* Registers whose mask holds b and whose own bit is clear are made not
  ready. The local write of cycle c is killed in the same way.
* Ops whose mask holds b and that were selected in cycle c or earlier are
  squashed. A live shadow entry is squashed at once. An op still in the mask
  stage is squashed there, because the mask stage checks the misses of the
  op's select cycle and of the cycle after it. The held write of a squashed
  op leaves its register not ready.
* Arriving wakeups whose mask holds b and whose own bit is clear are dropped
  in cycles c to c+3. These are the wakeups sent in cycles c-3 to c, whose
  producers are squashed by the rule above.
* If the op selected in cycle c is speculative and not a load, its bypass in
  cycle c+1 is cut. A dependent then waits for the held write.

Wakeups that carry a load's own bin (own bit set) are never dropped. A load
that hit therefore keeps its wakeup even when another load of its bin missed.

Squash precision. A miss of bin b squashes all ops that used a register
whose inherited mask holds b. It can therefore also take ops that depended
only on another load of the same bin, a load that hit. Such ops replay and
produce the right result. The cost is extra replays, not lost ops.

Fill
~~~~

A fill reaches all tiles in the same way, at least one cycle after its miss.
It sets the ready bit of its tag and clears the mask and own bit.

Shadow buffer
~~~~~~~~~~~~~

Every op issued with ``iss_spec`` high takes a shadow buffer entry at the end
of s+1, which holds its full window entry and the mask formed in the mask
stage. It does so even when that mask comes out empty, and such an entry
leaves at the next exit. Loads never enter the shadow buffer. A load has no
speculative source, so it issues with ``iss_spec`` low and frees its slot at
issue. Its destination carries the own bin but the load itself is final at
issue.

A shadow entry is live until one of two things happens.

* Its mask becomes empty. The entry is confirmed and leaves the buffer. At
  most one entry leaves a cycle. It frees its slot on free lane 1, which is
  also the release of the op. When several entries are confirmed in one cycle,
  the order in which they leave is not specified.
* A miss squashes it. The entry then waits for replay and leaves only
  through its replay, never through a bin clear, even when the clear empties
  its mask.

Note that a dependent of a load stays speculative until the load's bin dies,
which is 17 to 32 cycles after the load is selected. A tile can hold at most
``SHADOW_DEPTH`` such ops.

Replay
~~~~~~

The replay head is the oldest waiting entry. The shadow buffer keeps an
age-order matrix, written as each entry enters, so the choice needs no age
compare. An entry that was offered as replay head and found not ready is
skipped until every waiting entry has been offered once, so that an entry
whose fill is late does not hold back the entries behind it. An
entry squashed in a cycle is a candidate from the next cycle. The replay head
is a register, loaded at the end of each cycle from that cycle's candidates
and skips, so an entry squashed in cycle c is first offered in cycle c+2.

The replay head is checked like a window head for ready sources. It is never
a load, and its own entry is its room under the shadow rule. It competes by
age with the winning window head only. When it is selected it issues with
``iss_replay`` high, with the same slot, payload and tags, and with
``iss_spec`` as seen at select. With ``iss_spec`` low it leaves the shadow
buffer and frees its slot at issue on free lane 0. With ``iss_spec`` high it
stays, the mask stage writes its fresh mask, and it is live again from then
on. A replay taken leaves the replay head empty for one cycle, so a tile
replays at most every other cycle. A replayed op sends a wakeup like any other
op.

Slot free
~~~~~~~~~

A non-speculative op frees its slot at issue, on free lane 0. A speculative op
frees its slot when it leaves the shadow buffer, on free lane 1.

Release and register reuse
--------------------------

A replayed op reads its source registers again when it issues again. If rename
had reused one of those registers for a younger producer, the replay would
read the newer value. The block settles this hazard by telling the core when
an op can no longer be replayed.

* An op issued with ``iss_spec`` low is final at that issue.
* An op issued with ``iss_spec`` high is final when ``rel_valid`` appears for
  its tile with ``rel_slot`` equal to its ``iss_slot``. Until then it can be
  issued again with ``iss_replay`` high, in the same slot.
* ``rel_*`` follows free lane 1 through the spine with the same latency as
  ``iss_*``, so a release always follows the op's last issue.

Rename obeys two rules for each physical register.

#. It reuses the register only after all ops that read or write it are
   final and, where a load that wrote it missed, only after that load's fill.
#. It reuses the register no sooner than ``REUSE_CYCLES`` cycles after the
   register last appeared as a valid destination on an issue port or as a fill
   tag on a load pipe.

The first rule means that no op that can still replay reads a reused
register, and that no fill of the old value is still to come. The second
keeps a late wakeup, miss or fill of the old value from landing after the
clear of the new one. The core retires an op only after it is final. The
testbench keeps both rules and asserts them.

Spine
-----

From west to east the spine holds the dispatch input register and the group
buffer, the crossbar and slot allocation, then for each column the two SRAMs,
the slot free lists and the tile interface registers, the clear and wakeup
broadcast registers at the middle, and at the east end the issue registers and
the load-pipe input registers. The APB register block and the MBIST
controller sit at the middle of the spine, below the APB pins.

Group buffer and dispatch
~~~~~~~~~~~~~~~~~~~~~~~~~

The block takes a group in each cycle in which ``disp_ready`` is high and any
lane is valid. The group buffer holds ``GROUPS`` groups. A group is written
straight from the port into the lowest entry that was free at the start of
the cycle, and each entry is written through its own clock gate. A separate
dispatch input register holds the group's clears and the load error.
``disp_ready`` comes from a register, which is loaded high when at most two
group entries are occupied, MBIST is neither busy nor draining and the spine
is out of reset. The occupancy that it reads, and when an entry counts as
occupied, are given in *Baroque-IQ interface* (section Dispatch). The second
free entry covers the one cycle of latency of ``disp_ready``.

From release 1.1 a throttle also holds ``disp_ready`` low for ``GAP`` cycles
after each taken group (``DISPATCH_THROTTLE`` in the interface document). The
dispatch register loads a gap count with ``GAP`` when it takes a group and
counts it down, and the load term of ``disp_ready`` reads the take of the
cycle and the count, so the input port ``disp_valid`` reaches the
``disp_ready`` register within the cycle. ``GAP`` is a core-domain register
behind the APB request and acknowledge crossing, whose held command grows by
a third select bit, data bits 3 to 1 and the strobe of byte 0.

A load lane aimed at a tile other than 3 or 7 is a protocol error. The spine
clears its load flag, so it issues as an ordinary op, and records it in
``ERROR_STATUS``.

Crossbar, free lists and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each tile the crossbar picks the oldest pending op for that tile among
all buffered groups, in lane order within a group and group order across
groups, when the tile has a W0 credit and a free slot. It sends at most one op
to each tile a cycle. It registers only its choice, and the op is read from
the group buffer in the next cycle. A group entry is free again when all its
ops have been picked.

Each tile has a free list of 64 slots, which takes up to two frees a cycle
from ``free_valid`` and ``free_slot``, and a count of ``WINDOW_DEPTH`` W0
credits. A pick takes one credit and one slot. A ``credit_valid`` pulse
returns one credit.

Slot occupancy
~~~~~~~~~~~~~~

A slot is held from the end of the cycle after its pick, when the free list
takes it, until the free list takes it back. A tile holds at most
4 x ``WINDOW_DEPTH`` + ``SHADOW_DEPTH`` slots, which is 48 at a depth of 8.
The free list's count therefore never falls below 16, and it is the W0
credits that stop the crossbar for a full tile.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Holder
     - Slots at most
     - At depth 8
   * - column register, tile input register and W0
     - ``WINDOW_DEPTH``
     - 8
   * - W1, W2 and W3
     - 3 x ``WINDOW_DEPTH``
     - 24
   * - shadow buffer, with a speculative op in the issue register
     - ``SHADOW_DEPTH``
     - 16
   * - total
     -
     - 48

The first row is bounded by the W0 credits. A credit covers its op from the
pick until the spine counts the credit back, two cycles after the op leaves
W0 or later under a span hold, and a new op picked on it reaches the column register three cycles after
that. The shadow buffer admits a speculative select only when it has a free
entry after counting the op already in the issue register.

Three registers hold a slot for an op that has left both the windows and
the shadow buffer: the issue register and the column's free register (lane 0)
after a select without speculation, and the tile's release register and the
column's free register (lane 1) after a release. None of them adds to the
total. An op selected in cycle s leaves a place in the windows, or a W0 credit,
empty from s+1 to s+4, which covers the issue register and the free register.
A freed shadow entry can only be refilled by a speculative select, which
leaves such a place in the same way. The total is reached in a steady state,
with every window full of unready ops and the shadow buffer full of squashed
ops. From a depth of 12 the bound reaches all 64 slots, and the free list
then limits the tile as well.

Broadcasts and miss bins
~~~~~~~~~~~~~~~~~~~~~~~~

The eight destination tags of each accepted group go to all tiles as clears.
Wakeups are carried as given in the pipeline section.

``lp_miss_*`` and ``lp_fill_*`` are registered at the east edge, again at the
middle of the spine, and then in each tile's own input register, so a report
on the port in cycle m is applied in all tiles in cycle m+3. The spine keeps
the bin of each load issued on ports 3 and 7 (from the tile's ``iss_bin``) for
``LOAD_MISS_CYCLES`` cycles and attaches it to the miss that arrives for that
port's pipe at that time. A miss with no load on that port
``LOAD_MISS_CYCLES`` cycles earlier has no bin and is dropped. A miss
therefore reaches the tiles 10 cycles after its load was selected.

Issue path
~~~~~~~~~~

A tile's ``iss_*`` outputs are registered beside its column, where the slot
addresses the SRAM read. The read data and the registered fields then reach
the east issue register, which drives the port. ``rel_*`` takes the same path
from free lane 1 without the SRAM read.

Memories and MBIST
------------------

Each tile's payload store is one ``fakeregfile_64x64``: 64 words of 64 bits,
one write port and one read port, 8.36 um by 28 um. Both of its clocks take the
spine clock. The wrapper ``iq_payload_ram`` also holds the MBIST multiplexers.
The SRAM's Liberty is typical only (218 ps read), and sign-off derates it by
10%. Logic in this kit is about 1.4 times slower at SS than at TT, so paths
around the SRAM are designed for a 310 ps read.

A slot is not read and written in the same cycle. An op reaches its tile at
least three cycles after its payload is written, and a freed slot is written
again at least two cycles after its last read.

The MBIST controller runs March C- on all eight SRAMs at once at the core
clock, with an all-zero and all-one 64-bit background:

    up(w0), up(r0,w1), up(r1,w0), down(r0,w1), down(r1,w0), down(r0)

Each element that reads and writes takes two cycles an address, so one word
is never read and written in the same cycle. A run has 640 operations. The
time from the drain to the rise of ``disp_ready`` is given in *Baroque-IQ
interface* (section MBIST_CONTROL).

A start over APB first drops ``disp_ready`` and waits for the block to
drain. The block counts as empty in a cycle with ``disp_ready`` low, no
throttle gap running (from release 1.1), an empty group buffer, every tile's
``idle`` output high and no valid bit in any spine register or tile output.
The drained flag is a register loaded from that condition. An op sent to a
tile is still counted in the cycle after it leaves the spine, because the
tile's registered ``idle`` shows its input register only one cycle later.
Misses and fills are applied as usual while it drains, and the drain cannot
finish while an op waits for a fill. It then runs the test, records one fail
flag per SRAM, and lets ``disp_ready`` rise again.
The payload SRAMs hold no live data at that point. A core reset aborts MBIST
and clears its status. The register fields are given in the interface
document.

Clocks, resets and modes
------------------------

Clocks
~~~~~~

.. list-table::
   :header-rows: 1
   :widths: 18 22 60

   * - Clock
     - Period
     - Use
   * - ``clk``
     - 1.25 ns
     - all flops but the APB domain in functional mode, all flops in capture
   * - ``pclk``
     - 10 ns, asynchronous
     - APB domain in functional mode
   * - ``scan_clk``
     - 2 ns
     - phase generator, used for shift

Phase generator
~~~~~~~~~~~~~~~

A one-hot ring of five flops on ``scan_clk`` selects the shift phase. While
``scan_en`` is low the ring loads phase 0 at each rising edge of ``scan_clk``.
While ``scan_en`` is high it advances one place at each rising edge, and it
loads phase 0 instead from any state that is not one-hot, so a bad power-up
state lasts one ``scan_clk`` cycle at most. Phase k is ``scan_clk`` passed
through an ``iq_clock_gate`` enabled by ring bit k, so all phases are low
whenever ``scan_clk`` is low. The ring flops are clock logic and are not
scanned.

The ring has no other reset. Before the first shift, and after a shift that
did not end after a whole multiple of five ``scan_clk`` pulses, the tester
gives one ``scan_clk`` pulse with ``scan_en`` low. That pulse only loads the
ring, because all root multiplexers then select ``clk``.

Clock multiplexers
~~~~~~~~~~~~~~~~~~

Six ``iq_clock_mux`` instances at the middle of the spine give the clock
roots.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Root
     - Source
   * - tile pair k (k = 0 to 3)
     - phase k when ``test_mode`` and ``scan_en`` are high, else ``clk``
   * - spine and SRAMs
     - phase 4 when ``test_mode`` and ``scan_en`` are high, else ``clk``
   * - APB domain
     - the spine root when ``test_mode`` is high, else ``pclk``

In capture the APB domain therefore runs on ``clk`` with everything else.

The kit has no clock multiplexer cell, so each ``iq_clock_mux`` is one
``AO22x2_ASAP7_75t_R`` cell (``<mux>/u_cell``) with an ``INVx2_ASAP7_75t_R``
on the select (``<mux>/u_select_inv``). The generated clocks and the case
analysis are placed on these pins. Each ``iq_clock_gate`` is one
``ICGx1_ASAP7_75t_R`` cell (``<gate>/u_cell``). The multiplexers are
``u_clock_mux_pair0`` to ``u_clock_mux_pair3``, ``u_clock_mux_spine`` and
``u_clock_mux_apb``.

Generated clocks
~~~~~~~~~~~~~~~~

The shift clocks are generated clocks on the multiplexer outputs, derived from
``scan_clk`` with edge lists. Each has a 10 ns period and is high for 1 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 30 20 30

   * - Clock
     - Created on
     - Rises at
     - ``scan_clk`` edges
   * - ``shift_ph0``
     - tile pair 0 root
     - 0 ns
     - 1 2 11
   * - ``shift_ph1``
     - tile pair 1 root
     - 2 ns
     - 3 4 13
   * - ``shift_ph2``
     - tile pair 2 root
     - 4 ns
     - 5 6 15
   * - ``shift_ph3``
     - tile pair 3 root
     - 6 ns
     - 7 8 17
   * - ``shift_ph4``
     - spine root
     - 8 ns
     - 9 10 19
   * - ``shift_ph4_apb``
     - APB root
     - 8 ns
     - 9 10 19

Modes
~~~~~

.. list-table::
   :header-rows: 1
   :widths: 15 15 15 55

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks timed
   * - ``func``
     - 0
     - 0
     - ``clk``, ``pclk``, and ``scan_clk`` for the ring
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` and the six shift clocks. The multiplexer selects are held
       at shift on their select pins, and ``scan_en`` is timed against the
       phases.
   * - ``capture``
     - 1
     - 0
     - ``clk`` for all flops, and ``scan_clk`` for the ring

``test_mode`` is static within a mode. The tester changes ``scan_en`` only
while all clocks are stopped low, so that the multiplexers cannot glitch.

Resets
~~~~~~

``rst_n`` resets the ``clk`` domain and ``presetn`` the APB domain. Each goes
through an ``iq_reset_sync`` (two flops) into its own domain and is used as a
synchronous, active-high reset, because ASAP7 scan flops have no asynchronous
reset. No flop in the design has an asynchronous reset, and data flops have
no reset at all. The spine's reset is the synchronised core reset ORed with
its copy one cycle later. Each tile's ``rst`` is that copy, registered at the
tile's column, so the spine and the tiles leave reset in the same cycle and no
stale tile output is taken.

A reset of one domain alone leaves the other running.

* Core reset alone. All windows, shadow buffers, the group buffer and the
  pipeline registers empty, all scoreboard entries become ready with empty
  masks, the free lists fill, the credit counts and epoch counters restart,
  MBIST aborts and ``ERROR_STATUS`` clears. Ops in flight are lost, so rename
  and the load pipes must be reset with the block. The APB domain keeps running
  and reports the reset in ``STATUS``.
* APB reset alone. The APB domain's state and handshake flops return to idle.
  The core keeps issuing, an MBIST run goes on, and the core-side registers
  keep their values.

The port behaviour during and after each reset is given in the interface
document.

Clock-domain crossings
~~~~~~~~~~~~~~~~~~~~~~

Signals between ``clk`` and ``pclk`` cross through ``iq_sync`` two-flop
synchronisers, carried by request and acknowledge handshakes. Each crossing
path is bounded by the maximum delay given in the timing budgets, ignoring
clock latency. The core reset state crosses to the APB domain the same way.

Scan
----

The design is full scan, with each chain on one phase and at most 600 flops a
chain. Chains are planned at 560 flops at most, which leaves room for ECO
flops. ``TILE_CHAINS`` is the tile's flop count at the chosen depth over 560,
rounded up, and is fixed in the tile's LEF. At depth 8 the tile has 4,959
flops, so ``TILE_CHAINS`` is 9. With its 18 spare flops the tile has 4,977
scan flops, and every chain holds 553. The spine has 6,752 scan flops,
44 of them spares, and its longest chain holds 559. A chain
holds flops of one clock root only, so the flops on the spine's root take 12
chains and the APB domain's flops one more, and ``SCAN_CHAINS`` = 8 x 9 + 13 =
85.

Scan ports stand in the RTL with their outputs tied low, and the chains are
stitched after placement by location. ASAP7 scan flops give QN only, so a
chain inverts its data from one flop to the next. No chain crosses a phase,
so no lockup latch is needed.

.. list-table::
   :header-rows: 1
   :widths: 35 35 30

   * - Block scan bits
     - Chains
     - Phase
   * - ``9k`` to ``9k+8`` (k = 0 to 7)
     - tile k
     - ``shift_ph<k mod 4>``
   * - 72 to 84
     - spine and APB domain
     - ``shift_ph4`` and ``shift_ph4_apb``

Floorplan
---------

Eight tiles sit in two rows of four, north row in R0 and south row mirrored in
x (MX), so that the pin order along the spine edge is the same in both rows.
The spine runs the full width of the block between the rows. The RTL was
frozen at commit 693eb31, and the outlines derived below were then fixed as
constants of the layout settings. The tile die is 98.496 um by 98.550 um and
the block 424.224 um by 277.020 um.

Tile
~~~~

The tile was sized from its netlist at 62% utilization. The tile floorplan
takes this outline as given, reports the utilization that the netlist and its
scan flops give in the core, and stops if it lies outside 61% to 63%.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Quantity
     - Value
   * - cell area of the synthesized tile at depth 8
     - 5,324.8 um2
   * - added by the scan flops that replace 4,955 flops
     - 361.2 um2
   * - core area at 62%
     - 5,686.0 / 0.62 = 9,171 um2, a square of 95.77 um
   * - core on the row (0.27 um) and track (0.432 um) grids
     - 95.904 um by 95.850 um, 61.86%
   * - die, with 1.296 um margins east and west and 1.35 um north and south
     - 98.496 um by 98.550 um

This replaces the first estimate of 80 um by 80 um, which assumed 26,000
cells. Tile signals route on M1 to M6. All signal pins are on M3 or M5 along
the tile's south edge (the spine edge), in two groups on either side of a
22 um gap at the middle for the column's SRAMs, and supply pins are on M6.

The tile has 368 signal pins: 281 inputs (of which 9 are scan inputs) and 87
outputs (of which 9 are scan outputs). The 76.5 um of edge outside the gap has
2,125 M3 tracks and 1,594 M5 tracks, so pins on every fourth track give about
930 sites.

Spine
~~~~~

The spine height is set by the east-west wires at the worst column cut. The
SRAMs stand upright, so that their pin rows on the west or east edge run along
M4's direction. Both SRAMs of a column sit side by side at the spine's north
edge, in a 22 um gap that the tile leaves in the middle of its pin row, the
north tile's SRAM in R0 with its pins facing west and the south tile's in MY
with its pins facing east. Together they block M1 to M4 over 28 um of the
spine's height and about 19 um of its length, and leave the rest of the height
free at every column. Cut k lies between columns k-1 and k, and the clear and
miss broadcast registers and the MBIST controller sit at cut 2.

.. list-table::
   :header-rows: 1
   :widths: 52 12 12 12 12

   * - Bus
     - Bits each
     - Cut 1
     - Cut 2
     - Cut 3
   * - ops to the tiles east of the cut (``in_*`` and payload)
     - 108
     - 648
     - 432
     - 216
   * - issued ops from the tiles west of the cut (``iss_*``, SRAM data,
       ``rel_*``)
     - 119
     - 238
     - 476
     - 714
   * - slot and credit returns from the tiles east of the cut
     - 8
     - 48
     - 32
     - 16
   * - wakeup lanes (tag, valid, mask, own)
     - 14
     - 112
     - 112
     - 112
   * - clears, feed and broadcast
     - 72
     - 144
     - 144
     - 72
   * - misses and fills with bins, feed and broadcast
     - 40
     - 40
     - 80
     - 80
   * - MBIST read data of column 3 to the controller
     - 64
     -
     -
     - 128
   * - resets, MBIST control and other control (allowance)
     -
     - 30
     - 30
     - 30
   * - total
     -
     - 1,260
     - 1,306
     - 1,368

The read data of the other SRAMs reaches the controller on the nets that
already carry it east, so it adds no wires.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Routing at a spine height of 75.6 um, at an SRAM column
     - Pitch (nm)
     - Tracks
   * - M4, less one SRAM height of 28 um and its halo
     - 48
     - 945
   * - M6, less a tenth for power straps
     - 64
     - 1,063
   * - sum
     -
     - 2,008
   * - after the router's 25% reserve
     -
     - 1,506

This leaves about 10% over the 1,368 wires of cut 3, and the SRAMs take only
19 um of each column's length. The spine was 64.8 um high while the SRAMs were
turned a quarter turn. That orientation put their 24 nm M4 pins 96 nm apart
across M4's direction, where the router could not fit its minimum-area
patches, and upright SRAMs in a 64.8 um spine overflowed the global route at
columns 0 and 1 (run record *Block clock tree and routing*, section Upright
SRAMs and a taller spine).

The two spine ends carry the dispatch and issue pins on the horizontal layers
M4 and M6. On 75.6 um, pins on every second track give about 1,380 sites.

.. list-table::
   :header-rows: 1
   :widths: 40 20 40

   * - Edge
     - Pins
     - Interfaces
   * - west end of the spine
     - 841
     - dispatch
   * - east end of the spine
     - 972
     - issue, release and load pipes
   * - north edge of the block
     - 265
     - APB, clocks, resets and test

The north pins reach the spine on M7 over the north row, on tracks clear of
the M7 supply straps, because no horizontal layer is free over a tile.

Block
~~~~~

The block places four tiles a row with channels of 8.64 um between them,
within the 10 um allowed, and edge margins of 2.16 um. The spine is 75.6 um
high. The outline below replaces the first estimate of 356 um by 229 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Dimension
     - Derivation
   * - width about 424 um
     - 2.16 + 4 x 98.496 + 3 x 8.64 + 2.16 (edge margins, tiles, channels)
   * - height about 277 um
     - 2.16 + 98.55 + 75.6 + 98.55 + 2.16 (edge margins, north row, spine,
       south row)

The top routes signals on M1 to M7. M8 and M9 carry power only.

Spare cells
~~~~~~~~~~~

From release 2.0 both levels carry spare cells, so that a later fix can be
made in the metal layers alone, with the base layers of release 2.0 kept. The
spares stand in groups on a grid of windows at most 40 um wide and 40 um
high, laid over the free rows of the level (the rows with macros and
blockages cut out). Each group is placed at the centre of the free rows of
its window, so that every cell of the level has a group within about 20 um in
x and in y. The grid is laid regardless of cell density. In the spine, most
cells crowd into the west half, because the dispatch input register, the
group buffer and the crossbar sit next to the dispatch pins at the west end,
and the east half holds the wires of the issue paths more than cells. The
spares still reach the east half at the same pitch.

.. list-table::
   :header-rows: 1
   :widths: 20 26 26 28

   * - Level
     - Free rows
     - Windows
     - Groups
   * - tile
     - 95.90 um by 95.85 um (the core)
     - 3 x 3, 31.97 um by 31.95 um
     - 9, every cell within 16 um
   * - spine
     - 422.06 um by 75.60 um, less the SRAMs
     - 11 x 2, 38.37 um by 37.80 um
     - 22, every cell within 19 um

A group holds 20 cells of the design's own standard-Vt kinds and two tie
cells:

.. list-table::
   :header-rows: 1
   :widths: 40 15 45

   * - Cell
     - Count
     - Serves
   * - ``INVx1``
     - 3
     - polarity, and Q from the flops' QN
   * - ``BUFx2``
     - 1
     - a weak or long net
   * - ``NAND2x1``, ``NOR2x1``
     - 2 each
     - two-input terms
   * - ``AND3x1``, ``AND4x1``, ``OR3x1``, ``OR4x1``
     - 1 each
     - a condition that gains a term
   * - ``AO21x1``, ``AO22x1``, ``AO32x1``, ``OA21x2``, ``OA211x2``
     - 1 each
     - next-state logic with reset
   * - ``XOR2x1``
     - 1
     - a compare or a parity bit
   * - ``SDFHx1``
     - 2
     - a new state bit
   * - ``TIELOx1``
     - 2
     - the tied inputs, 25 at most each

The kinds are those that the release 1.1 throttle change used (inverters,
AND and OR gates of three to five inputs, AO and OA gates and scan flops),
and the counts follow three worked cases of a metal-only fix.

.. list-table::
   :header-rows: 1
   :widths: 34 36 30

   * - Case
     - Cells of the fix
     - One group serves
   * - an enable of the wrong polarity
     - one ``INVx1`` between the enable's driver and its load
     - 3 fixes
   * - a valid or ready condition that misses a term (``a & b`` becomes
       ``a & b & c``, or an OR gains a term)
     - one ``AND3x1``, ``AND4x1``, ``OR3x1`` or ``OR4x1`` in place of the
       driver's load, or a ``NAND2x1`` and a ``NOR2x1`` where the sense is
       inverted
     - 4 fixes, and 2 more from the two-input pairs
   * - a one-bit state register added with its reset (set, clear and
       synchronous reset)
     - one ``SDFHx1``, one ``NOR2x1`` for ``q & ~clear`` from QN, one
       ``OA21x2`` or ``OA211x2`` for ``(set | q & ~clear) & rst_n``, and an
       ``INVx1`` where the true output is needed
     - 2 registers

A fix reaches the group of its own window within 16 um (tile) or 19 um
(spine), and up to three neighbouring groups within about 50 um, so a fix
near any cell can use about four times the figures above without a long
wire. A change of the size of the throttle (179 cells and 13 flops) is beyond
the spares, and needs a new base.

Every input of a spare gate and the D input of a spare flop are tied low
through the group's tie cells, and each tie cell takes at most 25 inputs (a
group has 49), so that the tie nets stay within the group. Gate outputs are
left open. The spare gates and tie cells are inserted after global placement,
before the scan chains are stitched, and are marked ``dont_touch``, so that
repair, legalization and the clock tree keep them. The tree builder takes no
``dont_touch`` sink, so the spare flops are left free. They are connected to
the level's main clock net before the tree is built (``clk`` in the tile, the
spine clock multiplexer's output in the spine), become ordinary sinks of the
tree, and are stitched into the chains of that clock root by location,
scan enable on ``scan_en``. A metal-only fix that uses a spare flop rewires
its D input and its QN output and leaves CLK, SE and SI as they are, so the
design stays full scan, and the chain keeps its length and its phase. The
chains hold 553 flops in the tile (9 chains, 4,977 flops) and 559 at most in
the spine's 12 core chains.

The spares are 198 cells in the tile (18 flops) and 484 in the spine (44
flops), 0.42% of the tile's 46,832 placed cells and 1.06% of the spine's
45,737, against at most 2%. The sizes compared with the estimates count the
design's cells alone.

Release 2.1 in the metal layers
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

Release 2.1 adds ``OVERFLOW`` to ``ERROR_STATUS`` and reads 0x1B0A_0002 from
``ID`` (*Baroque-IQ interface*, register map). It is made on release 2.0's
routed block with nine spine spares, and the tile is not touched. The RTL
change stands as a patch beside the frozen RTL of release 2.0, and the patch
and the ECO's scripts run at commit f4d555b. Release 2.2 holds the change in
its RTL and uses no spare. The spares of release 2.1 implement it as
follows, where a name in parentheses is the RTL signal that the tapped net
carries. The netlist is searched for these nets by their function over the
registers that feed them, not by name.

.. list-table::
   :header-rows: 1
   :widths: 18 30 52

   * - Spare
     - Function
     - Connections
   * - ``SDFHx1``
     - ``OVERFLOW`` register
     - D from the ``NOR2x1`` below. QN keeps its scan chain and feeds the
       next two gates. CLK, SE and SI stay as they are.
   * - ``OR3x1``
     - no second error
     - the QN outputs of ``load_error`` and ``error_valid_q``, third input
       tied
   * - ``AO21x1``
     - hold low or reset
     - QN of ``OVERFLOW`` and the gate above, or the core reset
   * - ``NOR2x1``
     - next state
     - the gate above, and ``clear_command``
   * - ``NOR2x1``
     - ``OVERFLOW`` selected
     - not ``ERROR_STATUS`` selected (command select not 3), and QN of
       ``OVERFLOW``
   * - ``AO32x1``
     - read data bit 1
     - ``serve``, QN of ``fresh_q`` and the gate above, or the old D net of
       ``ack_data_q[1]`` on both B inputs. Drives that register's D.
   * - ``OR3x1``
     - ``ID`` bit 1
     - the old D net of ``prdata_q[1]`` and the ``ID`` read term (the D net
       of the ``prdata_q`` bits that only ``ID`` sets). Drives that
       register's D.
   * - ``INVx1`` and ``NOR2x1``
     - ``ID`` bit 0
     - the old D net of ``prdata_q[0]``, inverted, and the ``ID`` read term.
       The ``NOR2x1`` drives that register's D.

Each gate takes the nearest free spare of its kind to the registers that it
serves. The change is held to these targets, which the sign-off configuration
of the ECO (``signoff/baroque_iq_eco.toml``) sets as goals.

.. list-table::
   :header-rows: 1
   :widths: 30 15 55

   * - Figure
     - Target
     - Basis
   * - cells added, removed, resized and moved
     - 0 each
     - a metal-only change, fill included
   * - nets rerouted
     - at most 33
     - 8 new gate outputs, 12 existing nets that gain or lose a pin (seven
       tapped signals, the flop's QN, three old D nets and the ``ID`` read
       term), at most 4 tie nets (two groups), and one neighbouring net for
       each of the 9 rewired cells that the detailed router may move aside
   * - kept from release 2.0
     - all
     - base layers, clock tree, ports, pin shapes and outline
       (``[frozen]``)

A path that needs a buffer for hold or slew takes a spare ``BUFx2``. Release
2.0's margins must hold on every other path.

Power grid and IR drop
----------------------

The tile grid uses M1 rails, M5 and M6 straps, and supply pins on M6. The top
adds M7 straps over the tiles and M8 and M9 meshes under a bump array at
50 um pitch over the whole block, alternating VDD and VSS. The bumps are the
feed points of the drop analysis. The kit's flow settings give M8 and M9 no
resistance, so the flow's own drop analysis sets values for them, while
sign-off uses the kit's.

Static drop is at most 3% per rail at 1.25 times the power of the peak
workload. Drops add across the levels, so the limit is divided between them.
Static drop is linear in current, so the limits at the workload's own power
follow by dividing by 1.25.

.. list-table::
   :header-rows: 1
   :widths: 30 25 25 20

   * - Level
     - At 1.25 x peak power
     - At peak power (sign-off)
     - Shift, at its own power
   * - tile
     - 0.75%
     - 0.6%
     - 0.75%
   * - bumps to tile pins and spine cells
     - 2.25%
     - 1.8%
     - 2.25%

Each SRAM counts 1.5 mW. The peak workload is a window of the sustained
bench run in which all eight tiles issue every cycle and the cascade moves.
Shift power comes from the activity of the scan shift simulation.

Timing budgets
--------------

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Item
     - Budget
   * - corners
     - setup and hold at SS (0.63 V, 100 C) and FF (0.77 V, 0 C) in all
       modes, TT for power, 5% OCV
   * - uncertainty
     - 40 ps setup and 10 ps hold, on all clocks in all modes
   * - ``disp_*``
     - input delay 450 ps against ``clk``, leaving 760 ps to the input
       register after setup uncertainty
   * - ``lp_*``
     - input delay 680 ps against ``clk``, leaving 530 ps to the east input
       register
   * - ``iss_*`` and ``rel_*``
     - output delay 625 ps against ``clk``, leaving 585 ps from the east issue
       register's clock to the pin
   * - ``apb_*``
     - 4 ns each way against ``pclk``
   * - crossings
     - 1.25 ns maximum delay, ignoring clock latency
   * - tile ports
     - to be set by the constraints
   * - placed timing, before routing
     - within about 5% of the period at SS, with scan flops, clock gates, OCV
       and uncertainty
   * - Vt
     - SLVT on at most 25% of the cells of each tile and of the top, LVT as the
       main flavour

Each tile input goes to a flop first and each tile output comes from a flop,
except ``clk``, ``rst``, the scan ports and ``load_pipe``. The tightest
spine path between tiles is the wakeup mask, which runs from one tile's output
flop across the spine to another tile's input flop in one cycle. The tile's
input and output delays are set in its constraints from these spine paths.

Sizes
-----

``WINDOW_DEPTH`` is the legal depth whose tile comes nearest the estimate of
26,000 cells. Trial synthesis runs of the tile RTL at a 1250 ps clock gave
these counts.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - ``WINDOW_DEPTH``
     - Tile cells
   * - 8
     - 42,417
   * - 12
     - 44,360
   * - 16
     - 46,858

Even depth 8 is about 1.6 times the estimate, though inside the ceiling. The
scoreboard is most of the tile and does not depend on the depth. At depth 12
it is about 30,000 cells: 8 clears and 8 wakeups write ready, mask and own
into 256 entries, and 42 read multiplexers of 256 to 1 serve the heads and the
mask stage.

.. list-table::
   :header-rows: 1
   :widths: 16 20 24 24 16

   * - Level
     - Plan
     - Synthesized
     - Placed
     - Ceiling
   * - tile
     - 26,000 cells
     - 40,818 cells at depth 8
     - 46,634 cells, and 198 spare cells
     - 52,000 cells
   * - top, own cells
     - 18,000 cells
     - 27,313 cells
     - 45,253 cells, and 484 spare cells
     - 36,000 cells
   * - block
     - 226,000 placed cells and 8 SRAMs
     - 353,857 cells (8 x 40,818 + 27,313) and 8 SRAMs
     - 418,325 cells (8 x 46,634 + 45,253), and 2,068 spare cells, and 8
       SRAMs
     -

The counts are those of release 2.2's clean sign-off run (run record
*Release 2.2: tile select faults and the APB chain's shift budget*). The
synthesized counts are standard cells alone, so the top's netlist holds
27,329 instances with its 8 tiles and 8 SRAMs. The placed counts are the
standard cells of the routed databases, with taps, end caps, fill and decaps
left out, as the sign-off command counts them, less the spare cells.
Placement, the clock tree, hold repair and the ECO stages add about 5,800
cells to each tile and 17,900 to the top. The ceilings are judged on the
synthesized counts. Release 1.0 had 41,505 and 27,288 cells synthesized and
47,382 and 45,849 placed, and release 2.0 had 41,505 and 27,388 synthesized
and 47,784 and 46,445 placed. The top's first figure, 20,574 cells in the
crossbar bench run (commit 8c1822d), was taken before the crossbar took its
present form.

Verification
------------

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cycle-level reference model (``tb/iq_reference.sv``) and a self-checking
top-level testbench (``tb/baroque_iq_tb.sv``) are written from this
specification. The tile is tested where it stands, through the block's ports.
The testbench plays rename, the load pipes, the core's retirement and an APB
master. It checks that each op is finally issued once, with its payload and
tags, that replays follow the rules above, the latency bounds, the release
and reuse rules, the protocol errors and the register map. Each run prints
its progress and ends with ``BENCH PASS`` or ``BENCH FAIL``.

The testbench checks the latency bounds only where the op's tile is free,
which it reads as follows:

* every older op of the tile, other than the op's producers, has issued by
  the cycle before the op is due,
* at most ``WINDOW_DEPTH`` - 2 older ops of the tile were unissued at the op's
  dispatch and the tile owed no W0 credit from a span hold in the cycle
  before it, so a W0 credit exists, and at most 48 were not yet final, so a
  slot is free,
* no miss is applied from 16 cycles before the op is due until it issues,
* an op that may be speculative does not find its shadow buffer within one
  entry of full, and a load has no source that may be speculative.

The testbench does not model the span hold's owed credits: it checks an op
dispatched while its tile owed them as though the tile were free, which is
stricter than the reading above. Exact latencies are checked on an op's
first issue only.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it shows
   * - ``workload``
     - throughput and the power window, with an independent phase and a
       cascade phase
   * - ``chains,bypass_cut_move,replay_wakes_head,bypass_spec,mbist_held_head``
     - dispatch-bound groups, local and remote chains waiting at heads with
       their exact latencies, heads woken in the cycle they are checked, and
       sparse mixed traffic. Then, in two tiles, a head whose producer is
       selected speculatively in a miss cycle: the producer's bypass is cut,
       so the head moves on and the ready op behind it issues first. Then, in
       tiles 3 and 0, a W0 head woken by a replay selected in the same cycle,
       with an unready W1 head in front of room: the head stays and issues
       in the next cycle. Then an op woken only by the bypass of a load or a
       speculative op, from each window head and each source in tile 3 and
       from some in tiles 5 and 7: it issues with ``iss_spec`` high and is
       released when the bin dies. Last, in tiles 3 and 7, an MBIST start
       while a load waits alone at its W0 head under the load rule: the drain
       waits for it, and ``disp_ready`` rises 645 cycles after the first
       empty cycle
   * - ``loads``
     - load chains that hit and that miss, loads that take their address from
       loads, a hit and a miss in one bin, a full shadow buffer, a W0 head
       woken by a fill, and a random mix with many misses
   * - ``one_tile``
     - every lane aimed at one tile behind a long miss, for a load tile and
       another tile
   * - ``reset_core``
     - a core reset alone in mid-traffic, with dispatch and an APB access at
       once after it
   * - ``reset_apb``
     - an APB reset alone during a core-side access, with an access at once
       after it
   * - ``mbist``
     - MBIST started with traffic in flight, the drain, the run and its result
       registers
   * - ``apb``
     - the register map, the transfer errors and the load protocol error
   * - ``random +seed=1`` and ``random +seed=2``
     - 2,500 cycles of random traffic in which 30% of the loads miss
   * - ``slot_bound,replay_age_wrap,span_hold_head,reuse_replay_order``
     - one tile held at its slot bound for 150 cycles, twice, with the group
       buffer full behind it, each held op on a slot of its own, and a drain.
       Then, in each of the eight tiles, a squashed op whose fill is held while
       a stream goes to its tile for 400 cycles: the span hold stops the stream
       and drops ``disp_ready``, and the op replays as soon after its fill as
       it does behind a stream of 60. Then, in each tile, the same stream
       behind an op that was sent after its load's miss and waits unready at
       the W3 head: ``disp_ready`` falls with exactly 106 stream ops taken (95
       that start the hold, 7 more on the other W0 credits and 4 to fill the
       group buffer), the op issues as soon after its fill as behind a stream
       of 60, which never lowers ``disp_ready``, and ``disp_ready`` rises five
       cycles after the op is on its port, as the two owed credits come back.
       Before any hold and after each, the tile takes exactly 36 ops behind a
       blocked head (24 in W1 to W3, 8 on its W0 credits, 4 in the group
       buffer), so no credit is lost or added. Last, in tiles 3 and 7 and for
       each shadow entry in turn, eight squashed ops fill the shadow buffer,
       the one at the chosen entry is released, a younger op takes its entry,
       and a miss squashes the other seven and the new one: each replays once,
       oldest first, the first two cycles after the squash and the rest every
       other cycle
   * - ``mbist_fault``
     - MBIST with data bit 45 of ``u_ram3`` stuck at 1 and the words of
       ``u_ram6`` aliased by address bit 5, started with traffic in flight:
       FAIL with exactly those two SRAMs named, traffic after it and a second
       run with the same result. A bit stuck at 1 is seen only by the compare
       against the all-zero word.

In the cascade phase of ``workload`` each tile takes a chained op in every
fourth group and ready ops in the others. A chained op reads the chained op
of four groups earlier in the other tile of its column, so it waits 28
cycles. Each chained op reaches its W0 head unready and moves down through
W1, W2 and W3 while the ready ops behind it issue, and because the lag is a
multiple of four, the tile still issues every cycle. A first attempt, in
which every op read a result three and then four groups back, settled where
each op reached its head just as its wakeup arrived, so no head moved.

The power window is the longest stretch in which all eight tiles issue
every cycle. The run fails unless, in that window, every tile has ops
overtaken by younger ops of their own tile, some passed by more than
``WINDOW_DEPTH`` and some by more than twice that (moves beyond W1 and W2),
and the mean dispatch-to-issue latency is over 8.5 cycles. It prints
``FIGURE issue_per_cycle N``, where N must be at least 7.0, and the window's
bounds as ``FIGURE power_from_ns`` and ``FIGURE power_to_ns``.

The same testbench serves for the netlists, where it must show the one-cycle
loop and the fixed latencies. A scan shift simulation passes data through
every chain, with shift, capture and shift again, and a short four-state
simulation checks that no control output is unknown after reset.

Model checking
~~~~~~~~~~~~~~

Two Murphi models in ``model/`` check the replay protocol at two tiles, each
with two windows of two entries and a shadow buffer of two, four registers,
three slots a tile and both load pipes. ``replay_messages`` follows the
messages in any order the latencies allow. ``replay_pipeline`` follows the
tile cycle by cycle, with the miss latency and the epoch scaled (M = 5,
E = 8). They check that no final op used a missed value, that each op becomes
final once and frees its own slot, window order, that loads are never
speculative or squashed, and that every op is finally released.

``make model`` runs both at three ops, and both pass: ``replay_messages``
explores 209,813 states in 18 s and ``replay_pipeline`` 1,197,550 states in
about 20 s.

The models found three faults in the protocol as first written, M1 to M3 in
the design review, and the relation E >= M + 3. Their fixes are stated above:
a squashed op's held write leaves its register not ready, a squashed entry
leaves only through its replay, and every op issued with ``iss_spec`` high
enters the shadow buffer. The models leave out the spine, the latency bounds,
register reuse in time, reset, MBIST, scan and the APB registers. The
pipeline model also writes the scoreboard one cycle after select, without the
held write, and it keeps a head whose bypass was cut in place, where the
design moves it.

Measured figures
~~~~~~~~~~~~~~~~

The issue rate, power, timing, drop, Vt mix and routing figures of both
levels are given in *Baroque-IQ sign-off summary*, with the run behind each.
