Block sign-off
==============

First whole run
---------------

The whole sign-off command ran on the block routed by the flow of commit
445fdef (RTL and bench of 693eb31, the tile of
``runs/tile_signoff_second.rst``), on 8 threads. It was stopped at 65
minutes, during ``drc``, once every other check had reported, because four
checks had failed on faults of the flow or the configuration whose fixes
needed a new layout.

::

   PASS  lock, rebuilt, size, placement, design, grid, equiv, crossings, bench,
         parasitics, electrical, corners, macros, rtl, coverage, power,
         gatesim, routing, ir, exceptions, constrained, sdc
   FAIL  structure  37 unread inputs not listed under [[allow]]
   FAIL  lvs        8 cells differ between the GDS and the database:
                    u_tile4 (iq_tile) is not at its place in the GDS ...
   FAIL  slack      hold/shift/FF: -0.032174 ns, scan_in[35] to
                    u_tile3/scan_in[8]; 34 of 22777 endpoints miss
   FAIL  clocks     slew/func/TT: 112.51 ps (at most 60),
                    gen_column[0].u_column.issue_dst_tag[5]$_DFF_P_/CLK;
                    223 of 6699 pins over
   OPEN  mutants    23 of 30 caught (77%, bar 85%)
   not reported: drc, record

The power check counted each tile with the 9.803 mW of the tile's own run,
and each SRAM with its Liberty power plus the specification's 1.5 mW. The
drop analysis, fed under the bumps, passed on both rails.

.. list-table::
   :header-rows: 1

   * - Check
     - Cause
     - Fix
   * - ``structure``
     - APB4 protection, the strobes of bytes 1 to 3 and write data bits 1 to
       31 are read by no register
     - listed under ``[[allow]]`` with the reason (commit 49c644b); a run
       of ``--only structure`` then passed 7 of 7 items
   * - ``lvs``
     - the GDS merge left the four mirrored tiles at their placement point
       without moving them up by their height
     - the merge places each macro from the DEF's components and fails on
       one outside the die (commit 424f979)
   * - ``slack``
     - the shift repair session left the paths into the tiles' scan inputs
       at +12 ps on its estimate, which sign-off read 45 ps worse through
       the tile's view and the extracted wires
     - 50 ps more hold margin on those paths in that session (commit
       5e3b8be)
   * - ``clocks``
     - each SRAM clock pin hung 20 to 30 um from its leaf's driver, so the
       leaf's flops saw slow edges
     - each SRAM pin is driven by a buffer beside the leaf's driver (commit
       4dfa1fa)

Second whole run
----------------

The whole command ran again, with ``--record``, on the block laid out by
the flow of commit 4dfa1fa (build folder given as ``-D top_build``), on 8
threads.

::

   PASS  lock, rebuilt, size, placement, design, structure, grid, crossings,
         rtl, equiv, lvs, parasitics, slack, corners, bench, macros, gatesim,
         coverage, routing, power, ir, exceptions, clocks, constrained, sdc,
         drc, goals
   FAIL  electrical  slew/func/SS: 5 pins over; worst rebuffer21064/A
                     0.3883 ns (at most 0.32),
                     gen_column[0].u_column.issue_src_tag[6]$_DFF_P_/SI
                     0.3748 ns (at most 0.32); slew/func/TT: 1 pin over
   FAIL  levels      iq_tile: build/signoff/iq_tile/report.json says FAIL
   OPEN  mutants     23 of 30 caught (77%, bar 85%)
   N/A   record      24 figures were written to runs/signoff.csv
   SIGNOFF FAIL baroque_iq (not signed off): 27 passed; failed: electrical,
         levels; open: mutants

The run took 99 minutes. ``drc`` ran the deck on 241 of the die's 1,204
windows, as the command draws them, and found no marker outside the 15 rules
that stock blocks break too. ``levels`` failed because the tile's last whole
report failed on ``record`` alone.

.. list-table::
   :header-rows: 1

   * - WNS (ps)
     - SS
     - TT
     - FF
   * - setup, func
     - +144.6
     - +247.6
     - +290.1
   * - setup, shift
     - +748.9
     - +1047.7
     - +1204.8
   * - setup, capture
     - +113.3
     - +246.5
     - +288.1
   * - hold, func
     - +27.1
     - +20.2
     - +13.6
   * - hold, shift
     - +21.1
     - +8.2
     - +3.4
   * - hold, capture
     - +22.4
     - +14.6
     - +7.4

No endpoint misses, so TNS is 0 in every mode and corner. The six slew
misses lie on data nets that the route stage's slew repair on the global
routes left over, and are listed in ``signoff/pending``. They need an ECO
stage on the routed database, which the flow does not have yet.
