Block placement
===============

The block of commit f5c04ba was floorplanned around eight copies of the
placed tile's abstract and eight SRAMs. Its spine cells were placed and
stitched by location.

The first attempt stopped at stitching:

::

   scan: 6693 flops need 13 chains of at most 560, but only 12 port pairs are open

A chain holds flops of one clock root only. The spine's root holds enough
flops for 12 chains and the APB domain's root needs one more, so
``SCAN_CHAINS`` was raised from 84 to 85.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Die
     - 424.224 x 266.220 um
   * - Spine
     - 64.8 um high, channels 8.64 um
   * - Spine cells placed
     - 37,748 (SLVT 1.0%), 24.5% of the spine rows
   * - Chains
     - 13, longest 554 flops
   * - Worst setup slack (tile paths from the placed tile's view)
     - +91.7 ps
   * - Trial global route
     - no overflow, tightest spot 119%, 4.8% of the die above 100%

The west end of the spine holds most of its cells (dispatch buffer and
crossbar), which the picture shows. The tile's view came from the placed
tile with ideal clocks, so paths into the tiles will change once the
tile is routed.
