Crossbar and the dispatch bound
===============================

The first bench runs on the full RTL failed the bound of 8 cycles from
dispatch to issue.

::

   mbist   op of tile 5, lane 1, dispatched in cycle 1058, on iss_* in 1067
   chains  op 680, on iss_* one cycle after its bound

The crossbar of commit 8c1822d let each lane position feed one buffered group
a cycle. When two buffered groups held, in the same lane, the oldest ops of
two free tiles, the younger op lost the lane and waited a cycle with its tile
idle. The smoke test counted 116 such idle tile cycles in 300 random groups.

The crossbar now lets every tile pick its oldest op from all 32 buffered ops.
A one-hot selection register is loaded at the end of cycle 1 and each tile
reads its op with an AND-OR in cycle 2, so no cycle of the pipeline moved.

.. list-table::
   :header-rows: 1

   * -
     - Before
     - After
   * - 9-cycle dispatch errors (all runs)
     - 4
     - 0
   * - Idle tile cycles with an op waiting (smoke test)
     - 116
     - 0
   * - Spine cells (synthesis)
     - 20,574
     - 27,350
   * - Spine worst slack at 1250 ps (synthesis)
     - +22.6 ps
     - +9.1 ps
