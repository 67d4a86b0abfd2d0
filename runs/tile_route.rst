Tile clock tree and routing
===========================

The placed tile was taken through the clock tree, repair at SS and FF,
global and detailed routing, fill, GDS and one timing view per corner. The
whole tile flow takes about 5 minutes on 4 threads.

The first timing check by the sign-off command failed in shift mode:

::

   setup/shift/SS  -0.532 ns, scan_en through ten repair buffers

Placement repair had built ``scan_en`` as a chain of ten buffers, about
1.3 ns deep, against the 1 ns that the shift constraints allow, and 19 input
ports drove logic without a buffer. The clock tree stage now builds
``scan_en`` as a tree and repairs its slew under the shift constraints, and
buffers every data port first. The second run passed slack, clocks and
electrical in all three modes at SS, TT and FF.

.. list-table::
   :header-rows: 1

   * - Figure
     - First run
     - Second run
   * - Setup WNS, worst mode and corner
     - -532 ps (shift, SS)
     - +18.0 ps (func, SS)
   * - Hold WNS
     - +6.3 ps
     - +4.6 ps (FF)
   * - Clock skew at the port registers
     - not reached
     - 16.3 ps
   * - Clock slew at TT
     - not reached
     - 42.9 ps (limit 60)
   * - Router violations
     - 0
     - 0

The flow's own report on the final database agrees: setup +13.6 ps and hold
+4.5 ps in functional mode, insertion delay 160 to 187 ps at SS, 48,671 cells
placed, 67.4% of the rows, SLVT 2.5%. Hold at FF has only about 4.5 ps on
input-port paths, which flat timing at the block must confirm.
