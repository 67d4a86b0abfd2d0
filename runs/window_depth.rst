Window depth trial
==================

The tile was synthesized at the slow corner with a 1250 ps clock at the three
window depths that bound the legal range and its default. Counts are cells of
the synthesized tile, flops included.

.. list-table::
   :header-rows: 1

   * - ``WINDOW_DEPTH``
     - Cells
     - Flops
     - SLVT share
     - 1250 ps
   * - 8
     - 42,417
     - 4,955
     - 10.9%
     - met (synthesis estimate)
   * - 12
     - 44,360
     - 5,803
     - 9.5%
     - met (synthesis estimate)
   * - 16
     - 46,858
     - 6,655
     - 9.2%
     - met (synthesis estimate)

No depth comes near the 26,000-cell estimate. The windows are a small part
of the tile. At depth 12 the scoreboard took about 30,400 cells: 8 dispatch
clears and 8 wakeups write ready, mask and own bits into 256 entries (about
21,000 cells), and 42 read multiplexers of 256 to 1 serve the five heads and
the mask stage (about 8,000). Those do not scale with the depth.

Depth 8 is the nearest to the estimate and was set as the default of
``iq_tile``. It gives 4,955 flops, so ``TILE_CHAINS`` stays 9 at 560 flops a
chain. The tile stays below the specification's ceiling of 52,000 cells at
every depth, and nothing was padded or cut to move the count.

The synthesis of commit f5c04ba, with the project's own script and
constraints, gives 41,505 cells and 4,955 flops at depth 8.
