Release 2.0 layout
==================

Release 2.0 folds the dispatch throttle into the RTL (frozen at commit
121c7ab) and lays both levels out again with spare cell groups. The runs
below were made one after another in one build folder, each from the stage
that its change touched, with 8 layout threads. The tile RTL did not change,
and its synthesized netlist is the same file as in release 1.0.

Spare groups
------------

``flow/spares.tcl`` runs after global placement and before the chains are
stitched. Its first form placed each group at the centre of the free row
area of its window. In the tile, whose core has no macro, this is the window
centre. In the spine, the SRAM pairs fill the upper half of four windows, and
the centroid moved those groups up to 6 um aside and 4 um down. The target
check then failed on the block's placed DEF::

   FAIL spare content: each group holds 20 cells of 15 kinds besides its tie cells; differs in g06, g07, g17, g19
   FAIL spare reach: every cell has a group within 23.0 um in x and in y, target about 20 um (at most 22)
   FAIL spare pitch: neighbouring groups at most 46.1 um apart, grid pitch at most 40 um

The reach and pitch failures came from the centroid. The groups now take the
free place nearest the window centre by the sum of the x and y distances,
which moves a group along its row where a macro covers the centre. A
scripted trial on the same placement gave 21.6 um for that rule, with the
worst cell below the far half of an SRAM pair, and 21.2 um for the nearest
place by the larger of the two distances, which moves the group diagonally.
Both lie within the check's 22 um. Groups are named
by their window (``spare_c01r1``), so that the check rebuilds the grid and
holds each group to its own window rather than to its neighbours' distance.

The content failures were six spare flops that placement's repair had
resized from ``SDFHx1`` to ``SDFHx2``. Spare flops cannot be ``dont_touch``
while the tree is built, so the check counts a scan flop of any drive as the
flop that was placed, and the gates, which are ``dont_touch``, must match
exactly.

.. list-table::
   :header-rows: 1

   * - Level
     - Groups
     - Spare cells (flops)
     - Nearest group, worst cell
     - Placed cells with / without spares
   * - ``iq_tile``
     - 3 x 3, 31.97 x 31.95 um
     - 198 (18)
     - 16.2 um
     - 47,520 / 47,322
   * - spine
     - 11 x 2, 38.37 x 37.80 um
     - 484 (44)
     - 21.6 um
     - 46,929 / 46,445

The placed counts are from the routed DEFs, without taps, fill and decaps.
Utilization of the tile core, from the netlist after the scan swap, is
61.86% without and 62.10% with the spares at global placement, and 62.33%
and 62.57% after placement, inside the 61% to 63% range. The spine's 12 core
chains reach 559 flops, and the tile's 9 chains 553.

Scan enable of the block
------------------------

With the spares in place, the block's shift session started at -526.7 ps of
setup at SS and ended at -362.5 ps after its hold repair (release 1.0: +607.7
and +684.0). The worst path ran from the ``scan_en`` port through fourteen
buffers that placement's repair had strung for slew, to
``u_phase_gen.ring_q[1]``, which ``scan_clk`` clocks directly::

   Startpoint: scan_en (input port clocked by shift_ph4)
   Endpoint: u_phase_gen.ring_q[1]$_DFF_P_
     ... load_slew14596/Y (BUFx10_ASAP7_75t_R)  10528.5
     ... u_phase_gen.ring_q[1]$_DFF_P_/D         10686.9
                                       -360.0   slack (VIOLATED)

The chain is the repair's answer to 6,761 loads, and where a load falls on it
changes with placement. The first fix tried the tile's grid tree, but repair
on its long branches buffered it 18 levels deep, and reading the shift
constraints into the tree session broke the functional clocks. The ten loads
that are not flop SE pins (the eight tiles' ``scan_en`` pins and the two gates
of the ring) now move onto a buffer at the port before timing repair, and
repair buffers that branch for slew.

.. list-table::
   :header-rows: 1

   * - After the test-mode sessions, SS
     - Release 1.0
     - Chained scan enable
     - Own branch
   * - shift setup
     - +684.0 ps
     - -362.5 ps
     - +885.0 ps
   * - shift hold
     - +37.9 ps
     - +46.9 ps
     - +47.8 ps
   * - capture setup
     - +85.8 ps
     - +57.0 ps
     - +73.2 ps

Routed results of the flow's own report
---------------------------------------

.. list-table::
   :header-rows: 1

   * - Final stage, functional mode
     - Tile, release 1.0
     - Tile, release 2.0
     - Block, release 1.0
     - Block, release 2.0
   * - setup at SS
     - +21.5 ps
     - +18.3 ps
     - +137.1 ps
     - +131.8 ps
   * - hold at FF
     - +8.2 ps
     - +8.3 ps
     - +16.1 ps
     - +17.4 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The LEF pins of both levels, 370 on the tile and 2,080 on the block, and both
outlines are those of release 1.1, compared pin by pin.
