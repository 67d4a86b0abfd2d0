Tile placement
==============

The tile of commit f5c04ba (depth 8) was floorplanned from its netlist at 62%
utilization, its flops swapped for scan flops, placed, stitched into 9
chains by location and legalised. Timing is at SS in functional mode with
ideal clocks, 40 ps uncertainty and 5% derates.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 98.496 x 98.550 um (core 95.904 x 95.850 um)
   * - Utilization, netlist cells after the scan swap
     - 61.89%
   * - Utilization of the rows, taps and repair included
     - 66.17%
   * - Cells placed
     - 46,211 (SLVT 1.0%)
   * - Chains
     - 9, longest 551 flops
   * - Worst setup slack
     - +71.8 ps
   * - Total negative slack
     - 0
   * - Trial global route
     - no overflow, tightest spot 114% of detailed routing capacity, 6.1% of
       the die above 100%

The synthesized netlist alone showed -86.1 ps. Placement repair recovered
it. The tightest congestion sits in the middle of the tile, where the
scoreboard's read multiplexers meet the windows' heads. Detailed routing has
not been run on this placement.
