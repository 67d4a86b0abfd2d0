Runs
====

Each row is a run that decided something. Slack is at the slow corner (SS,
0.63 V, 100 C) in functional mode with 40 ps of setup uncertainty and 5%
derates. Placed slack is taken with ideal clocks, before the clock tree.
Hold, overflow and DRC columns stay empty until a run reaches the stage that
measures them. The record of each run is in the file named in the last
column.

.. list-table::
   :header-rows: 1

   * - Run
     - Commit
     - Level
     - Stage reached
     - WNS (ps)
     - TNS (ps)
     - Hold WNS (ps)
     - Overflow
     - DRC
     - Area
     - Record
   * - depth trial
     - c4d38c2
     - ``iq_tile``
     - synthesis at depths 8, 12, 16
     - met at 1250 ps (estimate)
     -
     -
     -
     -
     - 42,417 / 44,360 / 46,858 cells
     - ``window_depth.rst``
   * - replay models
     - 261536b
     - protocol
     - ``make model``
     -
     -
     -
     -
     -
     - 209,813 and 1,197,550 states
     - ``replay_models.rst``
   * - crossbar bench
     - 8c1822d
     - ``baroque_iq``
     - bench on RTL
     -
     -
     -
     -
     -
     - 20,574 spine cells
     - ``crossbar_bound.rst``
   * - tile placement
     - f5c04ba
     - ``iq_tile``
     - detailed placement
     - +71.8
     - 0
     -
     - 0 (trial global route)
     -
     - 46,211 cells, 61.9%
     - ``tile_placement.rst``
   * - block placement
     - f5c04ba
     - ``baroque_iq``
     - detailed placement
     - +91.7
     - 0
     -
     - 0 (trial global route)
     -
     - 37,748 spine cells, 424.2 x 266.2 um
     - ``block_placement.rst``
   * - tile route
     - a626d04
     - ``iq_tile``
     - routed, GDS, views
     - +18.0 (sign-off)
     - 0
     - +4.6 (FF, sign-off)
     - 0
     - 0 router violations
     - 48,671 cells, 67.4% of rows
     - ``tile_route.rst``
   * - block route
     - a626d04
     - ``baroque_iq``
     - routed with violations
     - +144.3
     - 0
     - +8.5 (FF)
     - 0
     - 6,331 router violations
     - 42,892 spine cells
     - ``block_route.rst``
   * - mutants
     - 046ae54
     - both
     - sign-off mutant check
     -
     -
     -
     -
     -
     - tile 17/30 and 16/20, block 20/30 and 11/20
     - ``mutants.rst``
   * - tile sign-off, first
     - a626d04 (bench in edit)
     - ``iq_tile``
     - whole sign-off, unfinished
     - +18.0
     - 0
     - +4.6
     - 0
     -
     - structure and bench fail, timing, lvs, equiv, ir pass
     - ``tile_signoff_first.rst``
   * - block route, upright SRAMs
     - c2c810a
     - ``baroque_iq``
     - routed, GDS
     - +52.7
     - 0
     - +15.0 (FF)
     - 0
     - 0 router violations
     - 43,786 spine cells
     - ``block_route.rst``
   * - MBIST race
     - 693eb31
     - both
     - sign-off bench check
     -
     -
     -
     -
     -
     - ``test=mbist`` fails before, passes after the drain fix
     - ``mbist_race.rst``
   * - mutants, third
     - 693eb31
     - ``baroque_iq``
     - sign-off mutant check
     -
     -
     -
     -
     -
     - 23/30 and 18/20
     - ``mutants.rst``
   * - tile sign-off, second
     - c2c810a, RTL 693eb31
     - ``iq_tile``
     - whole sign-off
     - +26.8
     - 0
     - +8.4 (FF)
     - 0
     - 0
     - all checks pass but ``record``
     - ``tile_signoff_second.rst``
   * - block, top mesh 6.25 um
     - 445fdef
     - ``baroque_iq``
     - routed, GDS, views
     - +133.8
     - 0
     - +15.5 (FF)
     - 0
     - 0 router violations
     - 45,760 spine cells
     - ``block_signoff_first.rst``
   * - block ECO stage
     - 4893292
     - ``baroque_iq``
     - routed, ECO, GDS, views; sign-off slack and electrical
     - +115.8 (capture)
     - 0
     - +3.2 (FF, shift)
     - 0
     - 0 router violations
     - 5 ECO buffers
     - ``block_eco.rst``
   * - mutants again, sign-off command 1.6d
     - e45d405
     - ``baroque_iq``
     - lock, design, bench, mutants
     -
     -
     -
     -
     -
     - 24/30 and 18/20; prover decided none
     - ``mutants.rst``
   * - make signoff, clean checkout
     - e45d405
     - both
     - both layouts, whole sign-off of each, own checks
     - +26.8 tile, +115.8 block (capture)
     - 0
     - +8.4 tile, +3.2 block (FF, shift)
     - 0
     - 0
     - tile ``SIGNOFF PASS``, block ``SIGNOFF OPEN`` (mutants 24/30)
     - ``final_signoff.rst``
   * - release runs, both levels
     - e45d405
     - both
     - ``signoff run --release`` on the build of the clean run
     -
     -
     -
     -
     -
     - tile ``SIGNOFF PASS`` (28), block ``SIGNOFF FAIL`` on mutants alone (30 passed)
     - ``final_signoff.rst``
   * - ECO layout, first complete
     - before 3fb57f9, without the capture and shift sessions
     - ``baroque_iq`` ECO
     - edits to views
     - +100.1 func (flow's extraction)
     - 0
     - +16.2 (FF)
     - 0
     - 0
     - 305 cells added, 134 removed
     - ``eco_throttle.rst``
   * - ECO flat timing, first layout
     - the same layout
     - ``baroque_iq`` ECO
     - ``make eco-flat-timing``
     - -52.0 capture SS
     -
     - +0.8 (FF, shift)
     -
     -
     -
     - ``eco_throttle.rst``
   * - ECO sign-off, first
     - before d52b058
     - ``baroque_iq`` ECO
     - whole sign-off, stopped
     -
     -
     -
     -
     -
     - ``parasitics`` failed on 33 nets at the new flops
     - ``eco_throttle.rst``
   * - ECO sign-off with ``--record``
     - d52b058
     - ``baroque_iq`` ECO
     - whole sign-off
     - +37.6 (capture SS), +124.5 (func SS)
     - 0
     - +5.9 (FF, shift)
     - 0
     - 0
     - ``SIGNOFF FAIL`` on mutants alone (24/30), 30 passed; 317 added, 134 removed, 0 moved
     - ``eco_throttle.rst``
   * - CI rehearsal
     - 3fb57f9
     - both and the ECO
     - ``bash .ci/run``, empty ``HOME``
     -
     -
     -
     -
     -
     - passed in 13m26s, beside the ECO's sign-off
     - ``eco_throttle.rst``
   * - ECO sign-off
     - d52b058
     - ``baroque_iq`` ECO
     - whole sign-off, with the ECO's pending rows
     - +37.6 (capture SS), +124.5 (func SS)
     - 0
     - +5.9 (FF, shift)
     - 0
     - 0
     - ``SIGNOFF OPEN`` on mutants alone (24/30), 31 passed, record compared (29 items)
     - ``eco_throttle.rst``
   * - spare groups at the free-area centroid
     - before 6fb21e3
     - both
     - placement
     -
     -
     -
     -
     -
     - block: spare reach 23.0 um, pitch 46.1 um, six spare flops resized; tile passes
     - ``release_2_0.rst``
   * - spare groups at the window centre
     - 6fb21e3
     - both
     - routed
     - +9.8 tile, +131.8 block (flow's report)
     - 0
     - +8.0 tile, +17.4 block (FF)
     - 0
     - 0
     - reach 16.2 um (tile), 21.6 um (spine); block shift setup -362.5 after the tree
     - ``release_2_0.rst``
   * - scan enable branch of the block
     - e47c035
     - ``baroque_iq``
     - routed, ``--only slack,electrical``
     - +138.2 (capture SS), +141.8 (func SS)
     - 0
     - +4.6 (FF, capture)
     - 0
     -
     - shift setup +901.6 at SS; slew and capacitance pass
     - ``release_2_0.rst``
   * - mutant proofs on the release 2.0 RTL
     - 121c7ab
     - ``baroque_iq``
     - ``make mutant-proofs``
     -
     -
     -
     -
     -
     - 6 of 6 cases as expected, 64 s
     - ``mutant_proofs.rst``
   * - CI rehearsal
     - f267e26
     - both
     - ``bash .ci/run``, empty ``HOME``
     -
     -
     -
     -
     -
     - passed in 16m04s, beside the clean sign-off's layout and tile sign-off
     - ``release_2_0.rst``
   * - clean sign-off, release 2.0
     - f267e26
     - both
     - ``make signoff THREADS=6 SIGNOFF_ARGS=--record``, empty ``build/`` and ``HOME``
     - +9.3 tile, +138.2 block (capture SS)
     - 0
     - +7.9 tile, +4.6 block (FF, capture)
     - 0
     - 0
     - tile ``SIGNOFF PASS``; block ``SIGNOFF OPEN`` on mutants (24/30); make failed on the netlist bench's race table
     - ``signoff_release_2_0.rst``
   * - netlist bench with both race tables
     - d0138ea
     - ``baroque_iq``
     - ``make netlist-bench netlist-mbist`` on the clean run's build
     -
     -
     -
     -
     -
     - 12 of 12 and 2 of 2 pass
     - ``signoff_release_2_0.rst``
   * - release runs, release 2.0
     - d0138ea
     - both
     - ``signoff run --release`` on the clean run's build
     -
     -
     -
     -
     -
     - tile ``SIGNOFF PASS`` (27, record 28 of 28, 35 min); block ``SIGNOFF FAIL`` on mutants alone (29 passed, record 29 of 29, 51 min)
     - ``signoff_release_2_0.rst``
   * - clean sign-off, release 2.0 (its record)
     - 9b1d988
     - both
     - ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone in the project's folder, empty ``build/`` and ``HOME``
     - +9.3 tile, +138.2 block (capture SS)
     - 0
     - +7.9 tile, +4.6 block (FF, capture)
     - 0
     - 0
     - exit status 0 in 78 min; tile ``SIGNOFF PASS`` (27); block ``SIGNOFF OPEN`` on mutants (24/30; 29 passed); own checks, mutant proofs, netlist bench 12/12 and MBIST 2/2 pass; ``runs/signoff.csv`` unchanged
     - ``signoff_release_2_0.rst``
   * - release run of the tile, release 2.0
     - 9b1d988
     - ``iq_tile``
     - ``signoff run --release -j 8`` on the build of the 9b1d988 clean run
     -
     -
     -
     -
     -
     - ``SIGNOFF PASS`` (28 passed, record 28 of 28, 24 min)
     - ``signoff_release_2_0.rst``
   * - spare ECO, first run
     - scripts before 1dd4093, uncommitted, with the overflow cells chosen first
     - ``baroque_iq_eco``
     - ``make eco-final`` and ``signoff run --only logic,timing,layout`` on a build of release 2.0
     - +56.2 (capture SS)
     - 0
     - +4.7 (FF, capture)
     - 0
     - 0
     - 0 cells changed, 27 nets rerouted; the ``ID`` bit 0 gate 45.7 um from its register cost 82 ps of capture setup
     - ``eco_overflow.rst``
   * - spare ECO, release 2.1
     - d82636a
     - ``baroque_iq_eco``
     - ``make eco-final``, whole ``signoff run``, ``make equiv-eco equiv-eco-fault eco-checks`` on the same build
     - +138.4 (capture SS)
     - 0
     - +4.5 (FF, capture)
     - 0
     - 0
     - 0 cells changed, 29 nets rerouted; ``SIGNOFF FAIL`` on ``levels`` (no tile run in that build) and ``record``, ``mutants`` open (24/30); every own check passes
     - ``eco_overflow.rst``
   * - clean sign-off, release 2.1 (its record)
     - d82636a
     - all three
     - ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone in the project's folder, empty ``build/`` and ``HOME``
     - +9.3 tile, +138.2 block, +138.4 ECO (capture SS)
     - 0
     - +7.9 tile, +4.6 block, +4.5 ECO (FF, capture)
     - 0
     - 0
     - exit status 2 in 91 min: tile ``SIGNOFF PASS`` (27), block ``SIGNOFF OPEN`` (29), every own check and ECO check passing; the ECO's sign-off failed for want of its patched copy (make rule added in a6e26d9), then ``SIGNOFF OPEN`` on mutants alone (30 passed, 47 min) on the same build
     - ``eco_overflow.rst``
   * - release run of the block, release 2.0
     - d82636a
     - ``baroque_iq``
     - ``signoff run --release -j 4`` on the build of the d82636a clean run
     -
     -
     -
     -
     -
     - ``SIGNOFF FAIL`` on the mutant score alone (30 passed, lock 2 of 2, record 29 of 29, about 60 min), as on release 2.0's build
     - ``eco_overflow.rst``
   * - release run of the ECO, release 2.1
     - d82636a, with the make rule of a6e26d9
     - ``baroque_iq_eco``
     - ``signoff run --release -j 6`` on the build of the d82636a clean run
     -
     -
     -
     -
     -
     - ``SIGNOFF FAIL`` on the mutant score alone (31 passed, record 29 of 29, frozen 5 of 5, goals 8 of 8, 46 min)
     - ``eco_overflow.rst``
   * - clean sign-off, release 2.1 (its record)
     - f4d555b
     - all three
     - ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone, empty ``build/`` and ``HOME``
     - +9.3 tile, +138.2 block, +138.4 ECO (capture SS)
     - 0
     - +7.9 tile, +4.6 block, +4.5 ECO (FF, capture)
     - 0
     - 0
     - exit status 0 in 131 min: tile ``SIGNOFF PASS`` (27), block and ECO ``SIGNOFF OPEN`` on mutants alone (29, 30), every own check passing
     - ``eco_overflow.rst``
   * - clean sign-off, release 2.2
     - b3497e1
     - ``iq_tile``, ``baroque_iq``
     - ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone, empty ``build/`` and ``HOME``
     - +11.4 tile, +85.5 block (capture SS)
     - 0
     - +8.6 tile, +7.6 block (FF)
     - 0
     - 0
     - exit status 2 in 80 min: tile ``SIGNOFF PASS`` (27), block ``SIGNOFF OPEN`` on mutants alone (29); reset-sim and layout-check failed (mended by 422be5b and 81caadc)
     - ``release_2_2.rst``
   * - clean sign-off, release 2.2
     - 60a16c9
     - ``iq_tile``, ``baroque_iq``
     - as above
     - +11.4 tile, +85.5 block (capture SS)
     - 0
     - +8.6 tile, +7.6 block (FF)
     - 0
     - 0
     - exit status 0 in 74 min, same DEFs and figures, every own check passing
     - ``release_2_2.rst``
   * - clean sign-off, release 2.2 (its record)
     - cd449ae
     - ``iq_tile``, ``baroque_iq``
     - as above
     - +11.4 tile, +85.5 block (capture SS)
     - 0
     - +8.6 tile, +7.6 block (FF)
     - 0
     - 0
     - exit status 0 in 83 min, same DEFs and figures; two more bench tests; tile control mutants 18 of 20
     - ``release_2_2.rst``
   * - release run of the tile, release 2.2
     - cd449ae
     - ``iq_tile``
     - ``signoff run --release -j 6`` on the build of the cd449ae clean run
     -
     -
     -
     -
     -
     - ``SIGNOFF PASS``, 28 passed, lock and record among them, 27 min
     - ``release_2_2.rst``
   * - release run of the block, release 2.2
     - cd449ae
     - ``baroque_iq``
     - ``signoff run --release -j 6`` on the build of the cd449ae clean run
     -
     -
     -
     -
     -
     - ``SIGNOFF FAIL`` on the mutant score alone (30 passed, record 29 of 29), 47 min
     - ``release_2_2.rst``
