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
     - 47,982 / 47,784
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
     - +9.8 ps
     - +137.1 ps
     - +131.8 ps
   * - hold at FF
     - +8.2 ps
     - +8.0 ps
     - +16.1 ps
     - +17.4 ps
   * - router violations, overflow
     - 0, 0
     - 0, 0
     - 0, 0
     - 0, 0

The tile's figures come from the clean run of commit f267e26. An earlier
tile of the same flow reported +18.3 ps and +8.3 ps, and its sign-off slack
run gave +20.1 ps of setup at SS. Between the two, only the names of the
spare groups changed, and the tile's scan enable rebuild moved into a
procedure with the same commands, so about 10 ps of the tile's setup at SS
is the spread of the flow itself.

The LEF pins of both levels, 370 on the tile and 2,080 on the block, and both
outlines are those of release 1.1, compared pin by pin.

Throttle bench
--------------

The release 1.1 record listed weaknesses of the throttle's bench. The runs
``reset_apb`` and ``mbist`` now close them as follows, each new check seen to
fail on a fault planted in a scratch copy of the RTL and switched on by a
plusarg.

.. list-table::
   :header-rows: 1

   * - Check
     - Fault that made it fail
     - Message
   * - APB reset half a ``pclk`` before a ``GAP`` write's setup phase: the old
       value stays (row T4), and the run checks that it aimed there
     - APB reset synchroniser one flop longer
     - lost its timing: the write took effect, aimed at GAP 5 while in flight
   * - ``PREADY`` low from the fourth ``pclk`` edge of the reset
     - the same fault
     - PREADY 1 in an APB reset that began at pclk negedge 3 of a GAP write
   * - APB reset inside the setup phase: the written value is taken (row T2)
     - core serves a request only after 12 ``clk``
     - lost its timing: the write had no effect, aimed at GAP 10 while in
       flight
   * - first read after the reset equals the gap that the last group ran (T4)
     - reads of 0x014 from an APB-side copy updated on completion
     - the first read after it gave GAP 5, but the group taken at 3169 ...
       started a gap of 10
   * - MBIST race drain at ``GAP`` 0 equal to release 1.0's (28, 647 and 22
       cases)
     - drain condition one cycle late
     - rose 648 after START, release 1.0 gave 28 and 647
   * - MBIST started against a gap at ``GAP`` 1 and 3, exact start
     - drain treats every non-zero ``GAP`` as 15
     - MBIST plain group GAP 1 offset 1: disp_ready rose 660 cycles after
       START, expected 653
   * - the same at ``GAP`` 15
     - drain ignores the running gap (review row T7)
     - MBIST plain group GAP 15 offset 1: disp_ready rose 653 cycles after
       START, expected 660

Left open in the bench:

* An APB reset once the write's setup phase has begun always ends with the
  written value on this RTL, so the old value is reached only with the reset
  half a cycle earlier. The specification allows either outcome for a write
  in flight.
* The hazard of row T2, an APB reset clearing the command while the core
  serves it, cannot be reached with an APB reset alone, and no fault was
  planted for it.
* The race figures at ``GAP`` 0 hold only for this bench's traffic, the
  epoch alignment it makes and a ``pclk`` of eight ``clk`` cycles, and they
  differ between simulators, whose random streams differ. The bench holds
  release 1.0's figures for the sign-off's simulator and for the one that
  runs the netlists; the netlist runs of the clean run failed until the
  second table was added (run record *Release 2.0 sign-off from a clean
  checkout*).
* The guard that ``disp_ready`` stays low for exactly the gap in the MBIST
  cases was not seen to fail, since no planted fault changed the gap length.
* After ``seq_mbist_shift_hold`` stops the core clock, the reference model's
  epoch start is stale. Nothing later in the ``mbist`` run uses loads, so the
  new sweeps run before it.

The bench took 229 s for the block's 12 runs in the sign-off command, against
158 s before.

CI
--

``bash .ci/run`` on a clean clone of commit f267e26 with an empty ``HOME``
passed in 16m04s, while the clean sign-off of the same commit laid out both
levels and signed off the tile beside it. The block's function checks gave
the same mutant score as the sign-off (24 of 30, open on its rows), and the
tile's passed (bench, coverage and mutants).
