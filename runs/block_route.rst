Block clock tree and routing
============================

The block was taken from placement through its clock tree and routing with
the routed tile's views. Global routing finished with no overflow, but
detailed routing left about 6,300 router violations, so the block has no
clean database yet.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report)
     - Value
   * - Router violations
     - 6,331
   * - Setup WNS at SS, FF
     - +117.0 ps, +323.3 ps (parasitics from the global routes)
   * - Hold WNS at SS, FF
     - +28.3 ps, +10.8 ps
   * - Clock arrival at the tiles' clock pins, SS
     - 209 to 224 ps (tiles add 160 to 187 ps inside)
   * - Clock arrival at the spine's registers, SS
     - 370 to 430 ps
   * - Clock arrival at the SRAM clock pins, SS
     - 288 to 435 ps
   * - Spine cells
     - 44,381, SLVT 0.7%
   * - Static IR drop, spine cells only
     - 2.66% VDD, 2.58% VSS (limit 1.8%)

Parasitic extraction of the routed block failed on the router's faults
(RCX-0577), so the timing above uses global-route estimates and the block
has not been flat-timed. The IR estimate leaves out the tiles' current, so
the real drop is higher, and the grid must be strengthened. No sign-off run
has been made on the block.
