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

You will find the ports, their protocols and the register map in the
interface document (``interface.rst``).

Parameters
----------

.. list-table::
   :header-rows: 1
   :widths: 22 12 66

   * - Name
     - Value
     - Meaning
   * - ``WINDOW_DEPTH``
     - 12
     - Entries in each window, a parameter of ``iq_tile``. Legal from 8 to 16.
       It is set after the first synthesis so that the tile comes nearest
       26,000 cells.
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
     - Scan chains in a tile (first estimate).
   * - ``SCAN_CHAINS``
     - 82
     - Scan chains of the block, 8 x ``TILE_CHAINS`` + 10 (first estimate).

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
     - The group is on the dispatch port. The dispatch input register loads at
       the end of the cycle.
     - west end
   * - 1
     - The group buffer holds the group and its destination tags leave as
       scoreboard clears. For each tile the crossbar picks the oldest pending
       op for that tile, if the tile has a W0 credit and a free slot, and
       allocates the slot. The crossbar output register loads.
     - west end
   * - 2
     - The op travels to its column and the column register loads. The
       payload is written into the tile's SRAM at the end of the cycle.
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
       the tile issue register loads.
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
   sources are ready and its tile is free. A tile is free when it holds no
   other op and no older op in the group buffer is aimed at it. The design
   gives 8.
#. A dependent op in the same tile that is waiting at a head is on the issue
   port exactly one cycle after its producer.
#. A dependent op in another tile that is waiting at a head is on the issue
   port at most 4 cycles after its producer. The design gives 4 for
   all pairs of tiles.

Both dependency bounds hold for speculative producers too, with three
exceptions:

* a load whose source is speculative waits until that source is confirmed,
* an op whose tile's shadow buffer is full waits at its head for a free entry,
* a same-tile dependent of a speculative producer that was selected in the
  cycle in which a miss was applied loses its bypass and issues one cycle
  later.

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
  end of s+1.
* Tile A drives ``wake_out_valid`` and ``wake_out_tag`` in s+1, and
  ``wake_out_mask`` and ``wake_out_own`` in s+2. Both come from registers.
* The spine registers the tag once more beside the column (valid in s+2) and
  carries the mask straight through. Tag and mask reach the ``wake_in``
  register of all other tiles at the end of s+2. Cycle s+3 is called the
  arrival.
* Tile B writes its scoreboard at the end of s+3 and can select the dependent
  in s+4, which puts it on its port 4 cycles after the producer.

The spine delivers wakeup lane k, the wakeup of tile k, to all tiles except
tile k, whose own lane is held invalid.

Tile
----

Windows
~~~~~~~

Each tile has four in-order windows of ``WINDOW_DEPTH`` entries. An entry
contains the three source valid bits and tags, the destination valid bit and
tag, the load flag, the 6-bit slot and an 8-bit age. The age is a tile-local
sequence number given at entry to W0 and compared modulo 256. A tile holds at
most 80 ops (four windows of up to 16 and a shadow buffer of 16), so two live
ages differ by less than 128. The payload stays in the SRAM.

The op from the tile input register enters the tail of W0. W0 always has room
because the crossbar sends an op only against a W0 credit.

Head check
~~~~~~~~~~

In each cycle the window heads and the replay head are checked.

* A source is ready when its scoreboard ready bit is set, or when its tag
  equals the tag selected in the previous cycle and that bypass is not cut.
* A source is speculative when the scoreboard's speculative bit for it is set
  (its mask is not empty), or when it takes the bypass from an op that was
  speculative or a load. The speculative bit is stored beside the ready bit, so
  the head check needs no mask read.
* A head is ready when all its valid sources are ready.

A ready head may be selected when both of these rules allow it:

* the load rule: the head is not a load, or none of its sources is
  speculative,
* the shadow rule: none of its sources is speculative, or the shadow buffer
  has a free entry after counting the ops already selected that have not yet
  taken their entry.

Select
~~~~~~

Select is oldest first and picks at most one op a cycle. All ops in window
k+1 are older than those still in window k, so the window heads rank W3, W2,
W1, W0 by position. The replay head is compared by age with the window head so
chosen, and the older of the two is selected.

Move
~~~~

An unready head of W0, W1 or W2 moves to the tail of the next window if that
window has room after the changes of this cycle. All windows move in the same
cycle. An unready head of W3 waits where it is. Two other kinds of head also
stay where they are:

* a head whose source is being woken in this cycle, by the local select, an
  arriving wakeup or a fill, counts as ready for the move decision and stays,
  so that it can be selected in the next cycle,
* a head that is held only by the load rule or the shadow rule stays.

``credit_valid`` pulses for each entry that leaves W0, by issue or by move.
Only the head can leave, so at most one credit is returned a cycle.

Scoreboard and bypass
~~~~~~~~~~~~~~~~~~~~~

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
   * - wakeup, local or arriving
     - ready set, mask and own taken from the wakeup
   * - fill
     - ready set, mask and own cleared
   * - miss of bin b
     - see the miss rule below
   * - bin clear of bin b
     - bit b removed from the mask

When several events meet on one entry in one cycle, the dispatch clear wins,
then the miss of the register's own load, then the fill, then a wakeup.

The destination of a selected load takes the load's own bin as its mask, with
the own bit set. Under the load rule a load has no speculative source. The
destination of any other op takes the OR of the masks of its valid sources,
with the own bit clear. The mask of a selected op is formed in the cycle after
select, from the scoreboard, which by then holds the write of the op selected
one cycle before. This keeps the mask out of the one-cycle loop.

The one-cycle loop runs from the scoreboard read at each head, through the
ready check and select, to the bypass compare of the next cycle. The
scoreboard write itself is registered and happens one cycle later.

Speculative wakeup and replay
-----------------------------

Bins and epochs
~~~~~~~~~~~~~~~

Only loads start speculation, and all wakeups go out at once. A bin stands
for the loads that one pipe selected in one epoch, and its number is
2 x pipe + (epoch number mod 2). There are four bins, and bit b of a mask
stands for bin b. Tile 3 sends its
loads to pipe 0 and tile 7 to pipe 1. A tile learns its pipe from the static
input ``load_pipe``. An epoch is E = ``EPOCH_CYCLES`` cycles long. All tiles
leave reset in the same cycle and count epochs from it in lockstep. A load
takes the bin of the epoch in which it is selected.

At the first cycle of epoch n+2, bin {p, n mod 2} is dead. Its bit is removed
from all scoreboard and shadow buffer masks, from masks written in that cycle
for ops selected before it, and from arriving wakeups sent before it. A wakeup
is sent in the cycle its producer is selected and arrives 3 cycles later, so
the last such wakeups arrive in the third cycle of the epoch. A register or
shadow entry whose mask becomes empty is confirmed.

E must exceed 12. A load selected in cycle s has its miss applied in all tiles
in cycle c = s + 10. This is 3 cycles from select to the issue port,
``LOAD_MISS_CYCLES`` to the miss port, and 3 registers from the east edge to
the tile. After the miss, wakeups carrying the bin are dropped up to cycle c+3.
The last load of epoch n is selected in cycle (n+1)E - 1, so its drop window
ends in cycle (n+1)E + 12. This must come before the bin dies at (n+2)E, which
needs E > 12. E = 16 is the next power of two and leaves three cycles spare. A
miss for a bin therefore always comes before that bin's clear. A miss and the
clear of a different bin in one cycle act independently.

Miss
~~~~

A miss reaches all tiles in the same cycle c on ``miss_valid``, ``miss_tag``
and ``miss_bin``. The spine attaches the bin (see Spine). In cycle c each
tile does the following.

* The ready bit of ``miss_tag`` is cleared. Its mask stays at the load's own
  bin until the fill.
* Registers whose mask holds b and whose own bit is clear are made not
  ready. This includes any such register written in cycle c by a local
  destination write or an arriving wakeup, so the miss wins over that set.
* Ops whose mask holds b and that were selected in cycle c or earlier are
  squashed. This covers the op selected in cycle c itself and ops whose
  shadow entries are still being written. The tile also withholds the
  scoreboard write of the op selected in cycle c if its mask holds b.
* Arriving wakeups whose mask holds b and whose own bit is clear are dropped
  in cycles c to c+3. These are the wakeups sent in cycles c-3 to c, whose
  producers are squashed by the rule above.
* If the op selected in cycle c is speculative, its local bypass in cycle c+1
  is cut. The dependent then waits for the scoreboard write and issues one
  cycle later.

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

An op selected with a non-empty mask is speculative. It takes a shadow buffer
entry, which holds its full window entry and its mask. A load does not enter
the shadow buffer, because its sources are not speculative. Its destination
carries the own bin but the load itself is final at issue.

A shadow entry is live until one of two things happens.

* Its mask becomes empty. The entry is confirmed and leaves the buffer. At
  most one entry leaves a cycle. It frees its slot on free lane 1, which is
  also the release of the op. When several entries are confirmed in one cycle,
  the order in which they leave is not specified.
* A miss squashes it. The entry then waits for replay whatever its mask
  becomes, and leaves only by replay.

Note that a dependent of a load stays speculative until the load's bin dies,
which is 17 to 32 cycles after the load is selected. A tile can hold at most
``SHADOW_DEPTH`` such ops.

Replay
~~~~~~

The oldest squashed entry, by age, is the replay head. It is checked like a
window head, with ready sources and the load rule. For the shadow rule its own
entry counts as its room. When the replay head is selected it issues with
``iss_replay`` high, with the same slot, payload and tags, and forms a fresh
mask. If that mask is empty it leaves the shadow buffer, frees its slot at
issue on free lane 0 and issues with ``iss_spec`` low. Otherwise it stays as a
live speculative entry and issues with ``iss_spec`` high. A replayed op sends
a wakeup like any other op.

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
   final.
#. It reuses the register no sooner than ``REUSE_CYCLES`` cycles after the
   register last appeared as a valid destination on an issue port or as a fill
   tag on a load pipe.

The first rule means that no op that can still replay reads a reused
register. The second keeps a late wakeup, miss or fill of the old value from
landing after the clear of the new one. The core retires an op only after it
is final. The testbench keeps both rules and asserts them.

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

The dispatch input register captures a group in each cycle in which
``disp_ready`` is high and any lane is valid. The group buffer holds
``GROUPS`` groups. ``disp_ready`` comes from a register and is high when the
group buffer has at least two free entries, counting the group in the input
register, when MBIST is neither draining nor running, and when the core is
not in reset. The second free entry covers the one cycle of latency of
``disp_ready``.

A load lane aimed at a tile other than 3 or 7 is a protocol error. The spine
clears its load flag, so it issues as an ordinary op, and records it in
``ERROR_STATUS``.

Crossbar, free lists and credits
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

For each tile the crossbar picks the oldest pending op for that tile, in lane
order within a group and group order across groups, when the tile has a W0
credit and a free slot. It sends at most one op to each tile a cycle. A group
leaves the buffer when all its ops have been picked.

Each tile has a free list of 64 slots, which takes up to two frees a cycle
from ``free_valid`` and ``free_slot``, and a count of ``WINDOW_DEPTH`` W0
credits. A pick takes one credit and one slot. A ``credit_valid`` pulse
returns one credit.

Broadcasts and miss bins
~~~~~~~~~~~~~~~~~~~~~~~~

The eight destination tags of each accepted group go to all tiles as clears.
Wakeups are carried as given in the pipeline section.

``lp_miss_*`` and ``lp_fill_*`` are registered at the east edge, again at the
middle of the spine, and then in each tile's own input register, so a report
on the port in cycle m is applied in all tiles in cycle m+3. The spine keeps
the bin of each load issued on ports 3 and 7 (from the tile's ``iss_bin``) for
``LOAD_MISS_CYCLES`` cycles and attaches it to the miss that arrives for that
port's pipe at that time.

Issue path
~~~~~~~~~~

A tile's ``iss_*`` outputs are registered beside its column, where the slot
addresses the SRAM read. The read data and the registered fields then reach
the east issue register, which drives the port. ``rel_*`` takes the same path
from free lane 1 without the SRAM read. The spine registers the synchronised
core reset once more for each tile, so all tiles leave reset in the same
cycle.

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

It does not read and write one word in the same cycle. A start over APB first
drops ``disp_ready`` and waits until all windows, shadow buffers, spine
registers and the group buffer are empty (the tiles' ``idle`` outputs and the
spine's own state). Misses and fills are applied as usual while it drains, and
the drain cannot finish while an op waits for a fill. It then runs the test,
records one fail flag per SRAM, and raises ``disp_ready`` again. The payload
SRAMs hold no live data at that point. A core reset aborts MBIST and clears
its status. The register fields are given in the interface document.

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
``scan_en`` is low the ring loads phase 0 at each rising edge of
``scan_clk``. While ``scan_en`` is high it advances one place at each rising
edge. Phase k is ``scan_clk`` passed through an ``iq_clock_gate`` enabled by
ring bit k, so all phases are low whenever ``scan_clk`` is low. The ring flops
are clock logic and are not scanned.

The ring has no other reset. Before the first shift after power-up, and after
a shift that did not end after a whole multiple of five ``scan_clk`` pulses,
the tester gives at least one ``scan_clk`` pulse with ``scan_en`` low. That
pulse only loads the ring, because all root multiplexers then select
``clk``.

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
reset. No flop in the design has an asynchronous reset. The spine registers
the core reset once more for each tile.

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
rounded up, and is fixed in the tile's LEF. With a first estimate of 4,500
flops a tile and 5,500 in the spine, a tile has 9 chains of at most 500 flops
and the spine 10 chains of at most 550, so ``SCAN_CHAINS`` = 8 x 9 + 10 = 82.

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
   * - 72 to 81
     - spine and APB domain
     - ``shift_ph4`` and ``shift_ph4_apb``

The bit ranges follow the first estimate and move with ``TILE_CHAINS``.

Floorplan
---------

Eight tiles sit in two rows of four, north row in R0 and south row mirrored in
x (MX), so that the pin order along the spine edge is the same in both rows.
The spine runs the full width of the block between the rows. All figures in
this section are first estimates. The outline is fixed at RTL freeze.

Tile
~~~~

The tile is near square at 62% utilization. Its area follows from the cell
count.

.. list-table::
   :header-rows: 1
   :widths: 50 25 25

   * - Item
     - Count
     - Area (um2)
   * - scan flops at 0.3645 um2 (SDFHx1)
     - 4,500
     - 1,640
   * - other cells at about 0.10 um2 (mux and decode)
     - 21,500
     - 2,150
   * - cells
     - 26,000
     - 3,790
   * - tile at 62% utilization
     -
     - 6,113

This gives a side of 78.2 um, which is rounded up to 80 um by 80 um
(6,400 um2, 59% at this estimate). The side is set again from the first
synthesis so that placed utilization is 62%. Tile signals route on M1 to M6.
All signal pins are on M3 or M5 along the tile's south edge (the spine edge)
and supply pins are on M6.

The tile has 368 signal pins at the first estimate: 281 inputs (of which 9
are scan inputs) and 87 outputs (of which 9 are scan outputs). An 80 um edge
has 2,222 M3 tracks and 1,666 M5 tracks, so pins on every fourth track give
about 970 sites.

Spine
~~~~~

The spine height is set by the east-west wires at the worst column cut. The
SRAMs of a column are turned a quarter turn so that their pin edge faces the
middle of the spine. Each one then blocks M1 to M4 over 8.36 um of height at
the spine's north or south edge. Cut k lies between columns k-1 and k, and the
clear and miss broadcast registers and the MBIST controller sit at cut 2.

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

   * - Routing at a spine height of 65 um
     - Pitch (nm)
     - Tracks
   * - M4, less two SRAM heights of 8.36 um
     - 48
     - 1,005
   * - M6, less a tenth for power straps
     - 64
     - 914
   * - sum
     -
     - 1,919
   * - after the router's 25% reserve
     -
     - 1,439

This leaves about 5% over the 1,368 wires of cut 3. A 50 um spine would give
about 1,050 tracks, which is too few. If the block's global route shows
overflow at cut 3, the MBIST compare can move beside each SRAM, so that one
fail bit replaces 64 data wires for each SRAM of column 3.

The two spine ends carry the dispatch and issue pins on the horizontal layers
M4 and M6. On 65 um, pins on every second track give about 1,180 sites.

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
     - 259
     - APB, clocks, resets and test

The north pins reach the spine on M7 over the north row. The SRAMs sit two to
a column along the spine's north and south edges, beside their own tiles, with
a halo.

Block
~~~~~

Channels between the tiles of a row are set to the allowed maximum of 10 um.

.. list-table::
   :header-rows: 1
   :widths: 50 50

   * - Dimension
     - Derivation
   * - width 356 um
     - 3 + 4 x 80 + 3 x 10 + 3 (edge margins, tiles, channels)
   * - height 229 um
     - 2 + 80 + 65 + 80 + 2 (edge margins, north row, spine, south row)

The top routes signals on M1 to M7. M8 and M9 carry power only.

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

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Level
     - Estimate
     - Ceiling
   * - tile
     - 26,000 cells
     - 52,000 cells
   * - top, own cells
     - 18,000 cells
     - 36,000 cells
   * - block
     - 226,000 placed cells and 8 SRAMs
     -

Verification
------------

Reference model and testbench
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

A cycle-level reference model and a self-checking top-level testbench are
written from this specification by someone other than the RTL's author. The
tile is tested where it stands, through the block's ports. The testbench plays
rename, the load pipes, the core's retirement and an APB master. It checks
that each op is finally issued once, with its payload and tags,
that replays follow the rules above, the latency bounds, the release and reuse
rules, the protocol errors and the register map.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Run
     - What it shows
   * - ``latency``
     - dispatch to issue, the one-cycle loop and the 4-cycle cross-tile
       wakeup, with ready and with speculative producers
   * - ``load_chain``
     - load, add, add chains that hit and that miss, in one tile and across
       tiles, with the latency checks
   * - ``load_to_load``
     - loads that take their address from other loads, with misses on both
       pipes
   * - ``same_bin_miss``
     - a miss of one load while another load of its bin hits
   * - ``replay_reuse``
     - replays of ops whose sources rename reuses as soon as the rules allow
   * - ``spec_head``
     - the load rule and the shadow rule at the heads, with a full shadow
       buffer
   * - ``window_move``
     - mixed dependences that move heads between windows, with heads woken in
       the same cycle
   * - ``one_tile_flood``
     - every lane aimed at one tile behind a long miss, at the chosen depth
       and at depth 8
   * - ``load_tile_error``
     - loads sent to other tiles, and the ``ERROR_STATUS`` fields
   * - ``mbist``
     - MBIST started with traffic in flight, and its result registers
   * - ``reset_core`` and ``reset_apb``
     - each reset alone in mid-traffic, and an access in the first cycle after
       it ends
   * - ``sustained``
     - throughput and the power window

The sustained run has an independent phase and a cascade phase. In the
cascade phase each op first reads the destination of an op three groups
earlier in another tile. Because a wakeup between tiles takes 4 cycles, issue
falls behind dispatch and heads start to move between windows. Once issue
lags by four cycles, each op reads the destination of an op four groups
earlier, and every tile issues every cycle with the cascade moving. The bench
checks both movement between windows and the issue rate over the power
window, which is taken from the cascade phase. The run prints
``FIGURE issue_per_cycle N``, and N must be at least 7.0.

The same bench runs on the netlists, where it must show the one-cycle loop and
the fixed latencies. A scan shift simulation passes data through every chain,
with shift, capture and shift again, and a short four-state simulation checks
that no control output is unknown after reset.

Model checking
~~~~~~~~~~~~~~

Two Murphi models, run by ``make model``, check the replay protocol before its
RTL. The first follows the messages at two tiles, two windows of two entries,
four registers and both load pipes. It checks that no op is used with a missed
source without being replayed, that each op is finally issued once
and its slot freed, that order within a window holds, and that nothing
deadlocks. The second follows the tile pipeline cycle by cycle, with the
stalls and bypasses stated here. Each counterexample becomes a bench run.

What the models find, what their writer had to decide, and anything a model
leaves out to finish within five minutes, will be entered here from the record
of the first model run in ``runs/``.

Measured figures
~~~~~~~~~~~~~~~~

No figure in this section is measured yet. Each will come from a named run
and be entered here with the run's record.

* The chosen ``WINDOW_DEPTH``, the tile's cell and flop counts and hence
  ``TILE_CHAINS`` and ``SCAN_CHAINS`` come from the tile's first synthesis
  run.
* The tile side, the spine height and the die outline come from the tile's
  and the block's first placement runs, and are fixed at RTL freeze.
* The issue rate and the peak workload's power come from the sustained bench
  run.
* Timing, drop, Vt mix and routing figures come from the sign-off runs of each
  level.
