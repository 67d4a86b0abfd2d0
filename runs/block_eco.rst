ECO stage on the routed block
=============================

The block's second whole sign-off run (layout of the flow of commit 4dfa1fa)
failed ``electrical`` on five data pins over the cells' 320 ps slew limit at
SS, and one at TT. The route stage had repaired slew on the global routes
with an aim of 290 ps, so these nets had read well under the limit there.

Cause
-----

The detailed routes of the failing nets ran two to three and a half times
their half perimeter. They cross the spine's middle columns, where the
buses need nearly every M4 and M6 track, so the router took them round
through stacked vias. The flow's own extraction also left the vias without
resistance, because the kit's technology LEF gives none, while sign-off's
extraction sets them. Neither the route stage nor the flow's reports could
see these slews.

.. list-table::
   :header-rows: 1

   * - Net
     - Driver
     - Half perimeter (um)
     - Routed (um)
     - Worst slew at SS (ps)
   * - ``_02786_``, a scan hop with a functional load
     - ``SDFHx1`` ``QN``
     - 31.6
     - 107.3
     - 375 (``issue_src_tag[6]`` ``SI``)
   * - ``_06762_``
     - tile 0 output ``iss_src_tag[20]``
     - 80.9
     - 159.2
     - 388 (``rebuffer21064/A``)
   * - ``net5699``
     - ``BUFx12f``
     - 99.9
     - 306.6
     - 328 (``rebuffer17853/A``)

Fix
---

The route stage now saves ``route.odb``, and a new ECO stage
(``flow/top/eco.tcl``, ``flow/tile/eco.tcl``) reads it, gives the cut layers
the kit's via resistances from the platform's RC settings and extracts the
wires. Every net over 300 ps gets one buffer, at its driver when the driver
or several loads are late and halfway to the load otherwise. Only the new
buffers are legalized, the wires of the nets whose pins changed are
destroyed, and the incremental global route and the detailed router redo
just those nets before the fill goes back in. The final reports and the
timing views use the same extraction. The same stage is where every later
fix to a routed level lands.

The route stage was not changed, because its estimate cannot know the
detours. The layout was rebuilt from the floorplan, since the tile's timing
views changed with the via resistances. The stage landed as commit 4893292.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Before (flow of 4dfa1fa)
     - After (flow of 4893292)
   * - Pins over 320 ps, sign-off, SS / TT / FF
     - 5 / 1 / 0
     - 0 / 0 / 0
   * - Worst slew at SS, sign-off
     - 388 ps
     - 281 ps
   * - Pins over 300 ps before the ECO, flow's extraction
     - not measured
     - 8
   * - Buffers added by the ECO
     -
     - 5
   * - Router violations, antenna nets after the ECO
     - 0, 0
     - 0, 0
   * - Setup WNS at SS, sign-off (capture, func)
     - +113.3 ps, +144.6 ps
     - +115.8 ps, +144.5 ps
   * - Hold WNS at FF, sign-off (shift, capture, func)
     - +3.4 ps, +7.4 ps, +13.6 ps
     - +3.2 ps, +4.7 ps, +14.0 ps

The figures after were first taken with ``signoff run
signoff/baroque_iq.toml --only slack,electrical`` on a layout of this flow
built before it landed, and are those of the whole sign-off of commit
e45d405 (run record *Sign-off from a clean checkout*), which rebuilt the
layout from a clean checkout with the same figures. The ECO lines come from
that run's log (``build/top/eco.log``)::

    eco: 8 slew, capacitance and fanout violations on the extracted wires
    eco: 8 pins over 300 ps
    eco: 5 buffers added
    antenna: 0 nets over the ratio after the ECO
    router violations: 0
    eco: 0 pins over 300 ps after the ECO

The hold at FF moved by -0.2 ps in shift and -2.7 ps in capture. That comes
from the whole rebuild with the new tile views, not from the five buffers,
which sit on nets with setup slack. A trial of the ECO on the older layout
took the func setup WNS from +135.3 ps to +103.6 ps in the flow's own
report, because one new buffer drove a detoured 40 fF route on a
``scan_out`` path. The flow's extraction reads the worst slews up to 45 ps
higher than sign-off's, so the 300 ps aim has margin.

The tile had no net over 300 ps, so its ECO stage saved its routed database
unchanged. DRC and LVS of the repaired block are judged in the whole
sign-off run.
