Block clock tree and routing
============================

The block was taken from placement through its clock tree and routing with
the routed tile's views. Global routing finished with no overflow, but
detailed routing left about 6,300 router violations, so the block has no
clean database yet.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report, extracted)
     - Value
   * - Router violations
     - 6,331, about 99% at the SRAM pin rows
   * - Setup WNS at SS, FF
     - +144.3 ps, +308.1 ps
   * - Hold WNS at SS, FF
     - +26.0 ps, +8.5 ps
   * - Clock arrival at the tiles' clock pins, SS
     - 205 to 222 ps (tiles add 160 to 187 ps inside)
   * - Clock arrival at the spine's registers, SS
     - 368 to 424 ps
   * - Clock arrival at the SRAM clock pins, SS
     - 392 to 430 ps
   * - Spine cells
     - 42,892, SLVT 1.3%, about 3,000 of them hold buffers
   * - Static IR drop, spine cells only
     - 2.65% VDD, 2.58% VSS (limit 1.8%)

The violations come from the floorplan. The SRAMs are turned a quarter turn
so that their pins face the spine centre, which puts their 24 nm M4 pins on a
96 nm pitch across the routing direction. Each pin needs an 84 nm patch to
meet the M4 minimum area, which leaves 12 nm to the next pin where the rule
wants 40. The next run must either leave the SRAMs unturned (their pins then
face west, and the spine grows) or place their pins on a wider pitch through
a project view of the macro.

A timing check by the sign-off command on this database (slack, electrical
and clocks only) passed functional mode at every corner (setup +167 ps at SS,
hold +2.5 ps at FF) and failed elsewhere:

::

   hold/shift       -66 ps   scan_in[n] to the tiles' scan_in pins
   setup/capture/SS -27 ps   apb_paddr to u_apb_regs
   slew/SS          378 ps   clock gate SE pins and the clock mux select (limit 320)
   port_buffers     13 apb_* inputs without a buffer

The flow repairs only functional mode, and the test controls are held
constant by case analysis while the slew is repaired, so the next run needs a
repair pass under the shift and capture constraints and a buffer on every
APB input.

The block has not been flat-timed. The IR estimate leaves out the tiles' current, so
the real drop is higher, and the grid must be strengthened. No sign-off run
has been made on the block.

Upright SRAMs and a taller spine
--------------------------------

The SRAMs now stand upright, so that their pin rows run along M4. Three
floorplans were judged at placement by the trial global route (RTL of
commit 13e5347 with the drain fix, routed tile of this commit's flow).

.. list-table::
   :header-rows: 1

   * - Floorplan
     - Congestion (gcell edges over)
     - Tightest spot
   * - spine 64.8 um, upright SRAMs on both edges, 9 um apart in x
     - 5,334
     - 311%, at tile 5's pins under its SRAM
   * - spine 64.8 um, both SRAMs in a gap of the tile's pin row, opposite
       edges
     - 16,809
     - 375%, where the east-west wires step between the two SRAMs
   * - spine 75.6 um, both SRAMs side by side at the north edge, in the gap
     - 1
     - 122%

The tile leaves a 22 um gap in the middle of its pin row for its column's
SRAMs, so no tile pin faces an SRAM. The M7 straps moved to a 5.4 um pitch, so
that every SRAM's own grid meets a pair of them, and the north pins keep off
the M7 supply shapes, because a pin under a strap could not leave the tile
area (one gcell edge over a tile overflowed in the first routed try).

The block then routed in detail with no router violation and no antenna
violation, in about 13 minutes from floorplan to GDS on 8 threads.

.. list-table::
   :header-rows: 1

   * - Figure (flow's own report, extracted)
     - Value
   * - Router violations, antenna nets
     - 0, 0
   * - Setup WNS at SS, FF (func)
     - +52.7 ps, +302.6 ps
   * - Hold WNS at SS, FF (func)
     - +31.9 ps, +15.0 ps
   * - Shift hold before and after its repair session, FF
     - -79.5 ps, +19.0 ps
   * - Capture setup before and after its repair session, SS
     - -54.4 ps, +52.6 ps
   * - Clock arrival at the tile clock pins, SS
     - 241.3 to 249.4 ps
   * - Spine cells placed, SLVT
     - 43,786, 0.4%
   * - Static drop from the bumps, spine cells and SRAM pins, no tile current
     - 2.71% VDD, 2.40% VSS, worst at the SRAMs

The flow's drop figure is worst at the SRAM supply pins. The sign-off drop
analysis, fed under the bumps through ``signoff/baroque_iq.bumps.toml``, is
the one that counts.
