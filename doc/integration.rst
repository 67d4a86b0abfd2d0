Baroque-IQ integration
======================

You integrate Baroque-IQ as one hard block, ``baroque_iq``, of 424.224 um by
277.020 um. It contains eight instances of the hardened issue tile
``iq_tile`` in two rows and, in the spine between them, the spine logic and
eight payload SRAMs (``fakeregfile_64x64``). Dispatch enters on the west end
of the spine, issue and the load pipes leave and enter on the east end, and
APB, clocks, resets and test are on the north edge. The block routes signals
on M1 to M7 and carries its supply on M8 and M9, which it takes from bumps
placed over it. The ports and protocols are specified in the interface
document (*Baroque-IQ interface*), and the derivation of the outline and the
budgets in the specification (*Baroque-IQ specification*, sections
Floorplan, Power grid and IR drop, and Timing budgets).

Releases
--------

Release 2.2 is the block to integrate. It holds release 2.1's function,
``ERROR_STATUS.OVERFLOW`` and ``ID`` 0x1B0A_0002 included, in its RTL, mends
the tile's move and replay order and the shift timing of the APB domain's
scan chain, and is laid out again at both levels in the same outlines, with
the same ports, pins and spare cell grid.

.. list-table::
   :header-rows: 1
   :widths: 12 88

   * - Release
     - Content
   * - 1.0
     - The first frozen design.
   * - 1.1
     - Release 1.0 with the dispatch throttle (``DISPATCH_THROTTLE`` at APB
       offset 0x014), made as a functional ECO on release 1.0's routed
       database.
   * - 2.0
     - A new base: the throttle folded into the RTL, both levels laid out
       again from it, with spare cell groups placed over each level.
   * - 2.1
     - Release 2.0 with ``ERROR_STATUS.OVERFLOW`` and a new ``ID``, made with
       spare cells on release 2.0's routed block. Only metal and via layers
       differ.
   * - 2.2
     - A new base: release 2.1's function in the RTL, the tile's move check
       under a cut bypass and its replay order mended, the span hold, and
       the APB domain's chain timed on its own shift phase. Both levels laid
       out again.

Software tells releases 2.1 and 2.2 by ``ID`` and release 1.0 by a read of
0x014, which ends with an error on release 1.0 only (interface document,
section Releases). Release 2.2 reads as 2.1 and differs only in the order
and timing of issue. Its layout is new, so take the chain lengths, the scan
phases and the clock arrivals from this document and the hand-off views of
release 2.2, not from an earlier release's.

Spare cells
~~~~~~~~~~~

Each level holds groups of 20 spare cells (inverters, a buffer, NAND2 and
NOR2 gates, AND and OR gates of three and four inputs, AO and OA gates, an
XOR2 gate and two scan flops) with two tie cells, on a grid of at most 40 um
in x and y: 9 groups in the tile and 22 in the spine. The gates' inputs are
tied low and their outputs are open. The spare flops are clocked by the
level's core clock and sit on the scan chains, with D tied low, so they hold
0 after any capture and take part in every shift. A fix in metal alone
rewires their D input and QN output and keeps them on their chain. When you
count cells or flops from the netlist, or generate test patterns, note that
every instance named ``spare_*`` is a spare. In release 2.2 no spare carries
logic. The specification (section
Floorplan, Spare cells) gives the content, the worked cases and the reach of
the groups.

Hand-off views
--------------

``make handoff`` builds all views from the routed databases of both levels
and writes them under ``build/handoff/``, one folder for each (``iq_tile``
and ``baroque_iq``). You need the tile's views only if you analyse the block
flat. The views of release 2.1 are built at commit f4d555b.

.. list-table::
   :header-rows: 1
   :widths: 18 18 64

   * - View
     - Levels
     - Content
   * - GDS
     - block, tile
     - One file. The block's GDS has the tile layouts merged in. The SRAM
       cells are left empty, because the kit gives ``fakeregfile_64x64`` no
       layout, so you merge the SRAM layout at the chip.
   * - LEF
     - block, tile
     - One abstract with signal pins, supply pins and obstructions.
   * - Liberty
     - block, tile
     - One for each corner, SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C),
       each written in a session with that corner alone.
   * - netlist
     - block, tile
     - Verilog of the routed database, with the chains stitched.
   * - SPEF
     - block, tile
     - One for each corner. The kit has one set of RC rules, so the three
       files carry the same wire parasitics.
   * - SDC
     - block, tile
     - One for each mode (``func``, ``shift`` and ``capture``), written from
       the routed database in a session of its own, so that the port budgets
       name their reference pin on the routed clock tree.

The block's Liberty views rest on the SRAM's typical-only model, derated by
10% each way, so their arcs through the SRAMs are estimates. The project's own constraints
take the reference pin from the clock-arrival procedures of the sign-off
installation (``/opt/signoff/sdc.tcl``). The hand-off SDC holds that pin and
its delays already, so you need no such file to read it.

Placing the block
-----------------

Place the block in R0. Its pin edges, its bump pattern and its M9 straps
were drawn for that orientation, and the drop analysis holds for it alone.
Put the origin on a multiple of 0.432 um in x and of 0.27 um in y, the track
and row grids on which the outline was drawn.

The LEF obstructs M1 to M9 and the threshold-voltage implant layers over the
whole outline. You therefore route nothing over the block on any layer up to
M9, reach its signal
pins at the edges on their own layers, and feed its supply only through the
bumps (see Supply and bumps). No further routing blockage is needed.

Keep your own cells, taps and supply shapes out of a halo of 1.08 um around
the outline, the halo that the block keeps around its own tiles and SRAMs.
Your wires cross the halo straight to the pins. Note that the block's M9
straps come within 0.1 um of its east edge and within 1.1 um of its north and
south edges, so your own M9 shapes must keep the kit's spacing from the
outline.

Place rename beside the west edge. The dispatch budget of 450 ps assumes that
rename is adjacent, while the load-pipe inputs are budgeted as distant.

Pins
----

All 2,078 signal pins stand on the die edge and are 0.3 um deep. The pins on
the west and east ends are spread evenly over the spine's height and take M4
and M6 in turn, pin by pin. The north pins are on M7 at a pitch of 0.32 um or
more, on tracks clear of the M7 supply straps. The south edge has no pins.

.. list-table::
   :header-rows: 1
   :widths: 14 10 18 28 30

   * - Edge
     - Pins
     - Layers
     - Span (um)
     - Interfaces
   * - west
     - 841
     - M4 (421), M6 (420)
     - y from 101.772 to 175.260
     - dispatch
   * - east
     - 972
     - M4 (486), M6 (486)
     - y from 101.776 to 175.260
     - issue, release and load pipes
   * - north
     - 265
     - M7
     - x from 130.256 to 254.416
     - test, clocks, resets and APB

On the west and east ends the pins are ordered lane by lane, lane 0 at the
north, and within a lane bus by bus. M4 pins are 24 nm wide and M6 and M7
pins 32 nm.

.. list-table::
   :header-rows: 1
   :widths: 20 20 30 30

   * - Lane or port
     - Pins a lane
     - West, dispatch (y, um)
     - East, issue and release (y, um)
   * - 0
     - 105 west, 117 east
     - 166.096 to 175.260
     - 166.476 to 175.260
   * - 1
     - 105, 117
     - 156.876 to 165.996
     - 157.648 to 166.416
   * - 2
     - 105, 117
     - 147.728 to 156.816
     - 148.764 to 157.548
   * - 3
     - 105, 117
     - 138.492 to 147.612
     - 139.920 to 148.688
   * - load pipe 0
     - 18
     -
     - 138.576 to 139.836
   * - load pipe 1
     - 18
     -
     - 137.168 to 138.492
   * - 4
     - 105, 117
     - 129.296 to 138.448
     - 128.316 to 137.100
   * - 5
     - 105, 117
     - 120.108 to 129.228
     - 119.440 to 128.272
   * - 6
     - 105, 117
     - 110.928 to 120.016
     - 110.604 to 119.388
   * - 7
     - 105, 117
     - 101.772 to 110.844
     - 101.776 to 110.544

``disp_ready`` stands among the pins of lane 0, at y = 168.780 um on M4.

.. list-table::
   :header-rows: 1
   :widths: 30 12 12 12 34

   * - West and east buses
     - Edge
     - Dir
     - Pins
     - Pins of lane or port k
   * - ``disp_valid``
     - west
     - in
     - 8
     - 1
   * - ``disp_tile``
     - west
     - in
     - 24
     - 3
   * - ``disp_src_valid``
     - west
     - in
     - 24
     - 3
   * - ``disp_src_tag``
     - west
     - in
     - 192
     - 24
   * - ``disp_dst_valid``, ``disp_load``
     - west
     - in
     - 8 each
     - 1 each
   * - ``disp_dst_tag``
     - west
     - in
     - 64
     - 8
   * - ``disp_payload``
     - west
     - in
     - 512
     - 64
   * - ``disp_ready``
     - west
     - out
     - 1
     -
   * - ``iss_valid``, ``iss_replay``, ``iss_spec``, ``iss_load``,
       ``iss_dst_valid``, ``rel_valid``
     - east
     - out
     - 8 each
     - 1 each
   * - ``iss_slot``, ``rel_slot``
     - east
     - out
     - 48 each
     - 6 each
   * - ``iss_src_valid``
     - east
     - out
     - 24
     - 3
   * - ``iss_src_tag``
     - east
     - out
     - 192
     - 24
   * - ``iss_dst_tag``
     - east
     - out
     - 64
     - 8
   * - ``iss_payload``
     - east
     - out
     - 512
     - 64
   * - ``lp_miss_valid``, ``lp_fill_valid``
     - east
     - in
     - 2 each
     - 1 each
   * - ``lp_miss_tag``, ``lp_fill_tag``
     - east
     - in
     - 16 each
     - 8 each

The north pins run west to east in the order below, with the clocks and
resets over the middle of the block.

.. list-table::
   :header-rows: 1
   :widths: 40 12 12 36

   * - North pins
     - Dir
     - Pins
     - x (um)
   * - ``test_mode``
     - in
     - 1
     - 130.256
   * - ``scan_en``
     - in
     - 1
     - 130.576
   * - ``scan_in[0]`` to ``scan_in[84]``
     - in
     - 85
     - 130.896 to 172.176
   * - ``scan_out[0]`` to ``scan_out[84]``
     - out
     - 85
     - 172.496 to 211.216
   * - ``clk``, ``rst_n``, ``scan_clk``, ``pclk``, ``presetn``
     - in
     - 5
     - 211.536, 211.856, 212.176, 212.496, 212.816
   * - ``apb_paddr``
     - in
     - 12
     - 213.136 to 218.256
   * - ``apb_penable``
     - in
     - 1
     - 218.576
   * - ``apb_pprot``
     - in
     - 3
     - 220.496 to 221.136
   * - ``apb_prdata``
     - out
     - 32
     - 221.456 to 236.816
   * - ``apb_pready``, ``apb_psel``, ``apb_pslverr``
     - out, in, out
     - 3
     - 237.136, 237.456, 237.776
   * - ``apb_pstrb``
     - in
     - 4
     - 238.096 to 239.056
   * - ``apb_pwdata``
     - in
     - 32
     - 239.376 to 254.096
   * - ``apb_pwrite``
     - in
     - 1
     - 254.416

Port budgets
------------

Each budget below is the external delay that the block's constraints set on a
port, the maximum and, after the slash, the minimum. It is counted from the
mean arrival of the named clock at the block's own registers (see Clocks),
with 40 ps of setup and 10 ps of hold uncertainty and 5% derates. Every port
is driven by a ``BUFx4_ASAP7_75t_R`` and loaded with 4 fF. A minimum of 0
means that your launching register must not change the port before the
block's own clock edge.

.. list-table::
   :header-rows: 1
   :widths: 24 8 23 22 23

   * - Ports
     - Dir
     - ``func``
     - ``capture``
     - ``shift``
   * - ``disp_*``
     - in
     - 450 / 0 ps, ``clk``
     - 450 / 0 ps, ``clk``
     - 450 / 0 ps, ``shift_ph4``
   * - ``disp_ready``
     - out
     - 450 / 0 ps, ``clk``
     - 450 / 0 ps, ``clk``
     - 450 / 0 ps, ``shift_ph4``
   * - ``lp_*``
     - in
     - 680 / 0 ps, ``clk``
     - 680 / 0 ps, ``clk``
     - 680 / 0 ps, ``shift_ph4``
   * - ``iss_*``, ``rel_*``
     - out
     - 625 / 0 ps, ``clk``
     - 625 / 0 ps, ``clk``
     - 625 / 0 ps, ``shift_ph4``
   * - ``apb_*`` inputs
     - in
     - 4 / 0 ns, ``pclk``
     - 450 / 0 ps, ``clk``
     - 4 / 0 ns, ``shift_ph4_apb``
   * - ``apb_*`` outputs
     - out
     - 4 / 0 ns, ``pclk``
     - 625 / 0 ps, ``clk``
     - 4 / 0 ns, ``shift_ph4_apb``
   * - ``scan_in``
     - in
     - 450 / 0 ps, ``clk`` (chain 81 ``pclk``)
     - 450 / 0 ps, ``clk``
     - 4 / 0 ns, the chain's phase
   * - ``scan_out``
     - out
     - 625 / 0 ps, ``clk`` (chain 81 ``pclk``)
     - 625 / 0 ps, ``clk``
     - 4 / 0 ns, the chain's phase
   * - ``scan_en``
     - in
     - held at 0
     - held at 0
     - 300 / 0 ps, ``shift_ph4``
   * - ``test_mode``
     - in
     - held at 0
     - held at 1
     - held at 1
   * - ``rst_n``, ``presetn``
     - in
     - 1.25 ns to the synchroniser, hold not checked
     - as ``func``
     - as ``func``

Chain 81 belongs to the APB domain, which runs on ``pclk`` in functional
mode, so its scan ports are timed against ``pclk`` there.

Clocks
------

The block has three clock inputs and builds its own trees from the pins. No
clock is divided or generated at the boundary.

.. list-table::
   :header-rows: 1
   :widths: 14 14 36 36

   * - Port
     - Period
     - Use
     - Mean arrival at the registers, SS / TT / FF
   * - ``clk``
     - 1.25 ns
     - every flop but the APB domain in ``func``, every flop in ``capture``
     - 411 / 301 / 242 ps
   * - ``pclk``
     - 10 ns
     - the APB domain in ``func``, asynchronous to ``clk``
     - 183 / 129 / 99 ps
   * - ``scan_clk``
     - 2 ns
     - the phase ring, and through it every flop in ``shift``
     - ring 426 / 315 / 251 ps, spine on phase 4 432 / 316 / 252 ps, APB
       domain on phase 4 427 / 315 / 254 ps

Balance your clock to the block's mean arrival, because the port budgets
are counted from it. The arrivals are those of release 2.2's clean sign-off
run.

In functional mode hold ``test_mode`` and ``scan_en`` low. ``scan_clk`` may
then stand still, because all clock multiplexers select ``clk`` or ``pclk``.

Scan phases
~~~~~~~~~~~

The shift clocks are made on chip from ``scan_clk``, so the tester gives one
scan clock only. A one-hot ring of five flops on ``scan_clk`` advances one
place at each rising edge while ``scan_en`` is high, and loads phase 0 while
``scan_en`` is low. Phase k is ``scan_clk`` passed through a clock gate that
ring bit k enables, so every phase is low whenever ``scan_clk`` is low. Five
``scan_clk`` periods form one shift cycle of 10 ns, in which each phase pulses
once for 1 ns.

.. list-table::
   :header-rows: 1
   :widths: 20 20 60

   * - Clock
     - Rises at
     - Drives in ``shift``
   * - ``shift_ph0``
     - 0 ns
     - tile pair 0 (``u_tile0`` and ``u_tile4``)
   * - ``shift_ph1``
     - 2 ns
     - tile pair 1 (``u_tile1`` and ``u_tile5``)
   * - ``shift_ph2``
     - 4 ns
     - tile pair 2 (``u_tile2`` and ``u_tile6``)
   * - ``shift_ph3``
     - 6 ns
     - tile pair 3 (``u_tile3`` and ``u_tile7``)
   * - ``shift_ph4``
     - 8 ns
     - the spine and the payload SRAMs
   * - ``shift_ph4_apb``
     - 8 ns
     - the APB domain, phase 4 through its own multiplexer

The phases never overlap, and no chain crosses a phase, so no chain needs a
lockup latch.

Resets
------

Each reset is active low and enters its own domain through two synchroniser
flops, which both assert and release it. A reset therefore takes effect only
while its clock runs. Either reset may be asserted alone, and the other domain
keeps running.

.. list-table::
   :header-rows: 1
   :widths: 18 41 41

   * - Step
     - Core domain (``rst_n``)
     - APB domain (``presetn``)
   * - assert
     - Drive ``rst_n`` low with ``clk`` running. Reset rename and the load
       pipes at the same time, because ops in flight are lost.
     - Drive ``presetn`` low with ``pclk`` running.
   * - hold
     - at least 8 ``clk`` cycles
     - at least 4 ``pclk`` cycles
   * - during reset
     - ``disp_ready``, ``iss_valid`` and ``rel_valid`` are low and the
       ``lp_*`` inputs are ignored. ``STATUS.CORE_RESET`` reads 1 and the
       core registers answer with an error.
     - ``apb_pready`` and ``apb_pslverr`` are low and no transfer is taken.
   * - release
     - Drive ``rst_n`` high at any time. The spine and the tiles leave reset
       in the same cycle, and ``disp_ready`` rises within 8 ``clk`` cycles.
     - Drive ``presetn`` high at any time. The domain leaves reset within 3
       ``pclk`` cycles.
   * - after release
     - The core serves no APB request for its first 31 cycles, so an APB
       transfer may see extra wait states, and ``CORE_RESET`` clears a few
       ``pclk`` cycles after ``rst_n`` rises.
     - A transfer that the master kept presented is taken and completes
       normally.

At power-up, hold both resets low until ``clk`` and ``pclk`` have run for
the lengths above. The outcome of a transfer or a dispatch that meets a reset
is given in the interface document (Clocks and resets, and Where requests
meet).

Supply and bumps
----------------

The block has one supply, VDD and VSS, which also feeds the SRAMs and the
tiles. Its supply pins are the M9 straps of its top mesh. Below them, M8 runs
east to west at the same width and pitch, M7 straps at 5.4 um pitch run over
the tiles and reach the tiles' M6 supply pins, and each SRAM has M5 and M6
straps of its own.

.. list-table::
   :header-rows: 1
   :widths: 12 10 26 52

   * - Pin
     - Layer
     - Straps
     - Position
   * - ``VDD``
     - M9
     - 67, 2 um wide, north to south
     - centres at x = 7.504 + 6.25 n um (n = 0 to 66), from y = 1.071 to
       275.949 um
   * - ``VSS``
     - M9
     - 68, 2 um wide, north to south
     - centres at x = 4.379 + 6.25 n um (n = 0 to 67), from y = 1.071 to
       275.949 um

The block is fed from a bump array over its whole area, and its M9 straps are
drawn to land under those bumps. Place your bumps at exactly the positions
below, with the rails given there, because the drop analysis feeds the grid
only under them.

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Bump array
     - Value
   * - columns and rows
     - 8 by 5, 40 bumps, 20 for each rail
   * - pitch and size
     - 50 um, 16 um square
   * - centres
     - x = 37.112 + 50 i um (i = 0 to 7), y = 38.510 + 50 j um (j = 0 to 4)
   * - rail
     - VDD where i + j is even, VSS where it is odd
   * - feed points under the bumps
     - 360 for each rail, every 2 um along the two M9 straps of the bump's
       rail that lie under it

The specification (Power grid and IR drop) limits static drop to 3% per rail
at 1.25 times the peak workload's power, and divides all of it between the
levels, 0.75% inside the tile and 2.25% from the bumps to the tile pins and
spine cells. The drop is counted from the bumps, so none of the 3% is left
for the chip. Your package, bumps and redistribution add their own drop on
top of it, and you budget that yourself. The sign-off summary gives the drop
measured so far and the part of the 3% that it leaves unused.

The workload run draws 143.5 mW at TT, and a scan shift draws about 36 mW.
Both figures rest on the SRAM's stated power and are estimates.

Scan
----

The block is full scan with 85 chains, each of at most 559 flops and each on
one phase. Only the five ring flops of the phase generator are left off the
chains. The ASAP7 scan flops give QN only, so every chain inverts its data
from one flop to the next, and any inverter that repair placed on a chain
counts as well. Take each chain's inversion from end to end from the routed
netlist. The payload SRAMs are not scanned and do not keep their contents
through a shift. MBIST tests them.

.. list-table::
   :header-rows: 1
   :widths: 16 12 12 60

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks that you give
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` only
   * - ``capture``
     - 1
     - 0
     - ``clk`` only, for every flop including the APB domain

Shift and capture
~~~~~~~~~~~~~~~~~

``test_mode`` is static through the whole test. ``scan_en`` is changed only
while every clock is stopped low, because the clock multiplexers switch on
it and would otherwise glitch. A test runs as follows.

#. With all clocks stopped low, drive ``test_mode`` high and ``scan_en``
   low.
#. Give one ``scan_clk`` pulse with ``clk`` held low. It loads phase 0 into
   the ring and clocks no other flop, because the multiplexers select the
   stopped ``clk``.
#. Drive ``scan_en`` high.
#. Shift with ``scan_clk``. Each group of five pulses shifts every chain by
   one flop, tile pairs 0 to 3 first and the spine last. Drive each
   ``scan_in`` and sample each ``scan_out`` within the 4 ns budgets of its
   chain's phase. A full load of the 559-flop chains takes 559 shift cycles,
   2,795 ``scan_clk`` pulses or 5.59 us.
#. Stop ``scan_clk`` low after a whole number of shift cycles and drive
   ``scan_en`` low.
#. Capture with ``clk`` pulses at the functional period. The APB domain
   captures on ``clk`` too.
#. Stop ``clk`` low, drive ``scan_en`` high and shift the result out while
   the next pattern shifts in.

If a shift ended after a number of ``scan_clk`` pulses that is not a multiple
of five, repeat step 2 before the next shift.

Chain map
~~~~~~~~~

Block chain 9k + j is chain j of tile k. The chain lengths are those of the
layouts in the sign-off summary.

.. list-table::
   :header-rows: 1
   :widths: 22 28 22 28

   * - Block chains
     - Flops
     - Flops a chain
     - Phase
   * - 0 to 8
     - ``u_tile0``
     - 553
     - ``shift_ph0``
   * - 9 to 17
     - ``u_tile1``
     - 553
     - ``shift_ph1``
   * - 18 to 26
     - ``u_tile2``
     - 553
     - ``shift_ph2``
   * - 27 to 35
     - ``u_tile3``
     - 553
     - ``shift_ph3``
   * - 36 to 44
     - ``u_tile4``
     - 553
     - ``shift_ph0``
   * - 45 to 53
     - ``u_tile5``
     - 553
     - ``shift_ph1``
   * - 54 to 62
     - ``u_tile6``
     - 553
     - ``shift_ph2``
   * - 63 to 71
     - ``u_tile7``
     - 553
     - ``shift_ph3``
   * - 72 to 80 and 82 to 84
     - spine
     - 558, or 559 (75, 79 and 84)
     - ``shift_ph4``
   * - 81
     - APB domain
     - 53
     - ``shift_ph4_apb``

Every tile chain holds 553 flops. These counts include the spare flops (two in each spare group, 18
in a tile and 44 in the spine), which shift like any other flop. The spine's chains are cut by location, west to east, so their
numbers follow the x position of their flops, and the APB domain's chain
sits among them at the middle of the spine.

MBIST
-----

The MBIST controller runs March C- on all eight payload SRAMs at once at the
core clock, through the APB port. These registers take part.

.. list-table::
   :header-rows: 1
   :widths: 12 22 66

   * - Offset
     - Register
     - Fields used
   * - 0x004
     - ``STATUS``
     - bit 0 ``CORE_RESET``, bit 1 ``MBIST_BUSY``, bit 2 ``MBIST_DONE``,
       bit 3 ``MBIST_FAIL``, bit 4 ``DRAINING``
   * - 0x008
     - ``MBIST_CONTROL``
     - bit 0 ``START``, write only
   * - 0x00C
     - ``MBIST_RESULT``
     - bits 7 to 0 ``FAIL``, bit k for the SRAM of tile k

The reset values, access rules and errors are given in the interface
document (APB registers). A run goes as follows.

#. Read ``STATUS`` and check that ``CORE_RESET`` and ``MBIST_BUSY`` are 0.
#. Write 0x0000_0001 to ``MBIST_CONTROL`` with ``apb_pstrb[0]`` set. The
   block drops ``disp_ready`` and sets ``MBIST_BUSY`` and ``DRAINING``.
#. Keep the load pipes delivering fills. The block drains until every op
   has issued, and only then clears ``DRAINING`` and starts the test.
#. Poll ``STATUS`` until ``MBIST_DONE`` is 1. The test takes about 0.8 us
   after the drain (interface document, MBIST_CONTROL).
#. Read ``MBIST_FAIL`` and ``MBIST_RESULT``. ``disp_ready`` may rise again,
   and the SRAMs hold no live data.

A start while ``MBIST_BUSY`` is 1 is ignored, and a core reset aborts the
run and clears its status. From release 1.1, a start during a throttle gap
begins the test only once the gap has ended. Each bit of ``FAIL`` names one SRAM instance.

.. list-table::
   :header-rows: 1
   :widths: 12 30 30 28

   * - ``FAIL`` bit
     - Instance
     - Lower left corner (um)
     - Orientation
   * - 0
     - ``u_ram0.u_macro``
     - (41.904, 147.168)
     - R0
   * - 1
     - ``u_ram1.u_macro``
     - (149.040, 147.168)
     - R0
   * - 2
     - ``u_ram2.u_macro``
     - (256.176, 147.168)
     - R0
   * - 3
     - ``u_ram3.u_macro``
     - (363.312, 147.168)
     - R0
   * - 4
     - ``u_ram4.u_macro``
     - (52.704, 147.168)
     - MY
   * - 5
     - ``u_ram5.u_macro``
     - (159.840, 147.168)
     - MY
   * - 6
     - ``u_ram6.u_macro``
     - (266.976, 147.168)
     - MY
   * - 7
     - ``u_ram7.u_macro``
     - (374.112, 147.168)
     - MY

Dispatch throttle
-----------------

From release 1.1 the power manager can cap the issue rate through
``DISPATCH_THROTTLE`` (offset 0x014). After each cycle in which the block
takes a group, ``disp_ready`` stays low for ``GAP`` cycles, so the block takes
at most one group in ``GAP`` + 1 cycles. The testbench's throttle
sequences (run ``apb``), which present a full group every cycle, measured
these rates over 40 groups at each value, on the RTL and on the routed
netlist of release 1.1 alike.

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - ``GAP``
     - Issued ops a cycle
     - Groups a cycle
   * - 0
     - 8.000
     - 1
   * - 1
     - 4.051
     - 1/2
   * - 3
     - 2.038
     - 1/4
   * - 15
     - 0.512
     - 1/16

A write takes effect within the transfer, and every group taken after
``apb_pready`` has been sampled high uses the new value. A gap that is
running keeps its length. ``GAP`` resets to 0 with the core reset only, so an
APB reset leaves the throttle in force. Rename needs no change, since it
already waits for ``disp_ready``. The exact timing and the collision cases
are in the interface document (APB registers, DISPATCH_THROTTLE, and Where
requests meet).

Obligations of the core
-----------------------

The block relies on rename, the load pipes and the core's retirement to keep
the rules below. It does not check them, except the load tile, which it
records. The testbench asserts all of them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Rule
   * - rename
     - Reuse a physical register only after all ops that read or write it
       are final and, where a load that wrote it missed, only after that
       load's fill. Reuse it no sooner than ``REUSE_CYCLES`` cycles after its
       last wakeup or fill, as the interface document (Release) defines them.
   * - rename
     - Dispatch loads only to tiles 3 and 7. A load for another tile is issued
       as an ordinary op and recorded in ``ERROR_STATUS``.
   * - retirement
     - Retire an op only when it is final, that is at an issue with
       ``iss_spec`` low or at its release on ``rel_valid`` and ``rel_slot``.
       Treat an op issued with ``iss_replay`` high as replacing its earlier
       issue.
   * - load pipes
     - Report a miss exactly ``LOAD_MISS_CYCLES`` cycles after the load was
       on port 3 (pipe 0) or port 7 (pipe 1), and at no other time. Report the
       fill at least one cycle after the miss. At most one miss and one fill a
       pipe a cycle.
   * - MBIST
     - Keep delivering fills while MBIST drains, because the test starts only
       when all waiting ops have issued.

Status of sign-off
------------------

The tile is signed off, and its views are those of a passing run. The block
is not: its sign-off run passes every check but the mutant score, which is a
measure of the testbench, not of the layout or the views. The sign-off
summary (*Baroque-IQ sign-off summary*) gives the results of both levels and
the run behind each figure. Hold at FF is the tightest margin: 7.6 ps in
capture and 9.2 ps in func at the block on ``disp_payload[445]`` into the
dispatch group register, 10.3 ps in shift at the block's scan inputs into
the tiles, and 5.7 ps in flat timing in shift on the phase ring. Keep your
own dispatch and scan-in paths from adding skew there.
