Tile sign-off, second
=====================

The whole sign-off command ran on the routed tile of commit c2c810a (flow)
with the RTL and bench of commit 693eb31, on 6 threads in 73 minutes.
Every check that judges the design passed. The run failed only on
``record``, because ``runs/signoff.csv`` had no row for the tile yet, and a
row can only be written by a run with ``--record``.

::

   PASS  lock, placement, design, size, structure, grid, lvs, crossings, rtl,
         bench, equiv, coverage, routing, parasitics, electrical, slack,
         corners, power, ir, gatesim, drc, mutants, exceptions, constrained,
         clocks, sdc
   N/A   rebuilt, frozen, antenna, macros, levels, goals, faults
   ERROR record       runs/signoff.csv has no row for iq_tile: run once with
                      --record, and commit it
   SIGNOFF FAIL iq_tile (not signed off): 26 passed; failed: record

.. list-table::
   :header-rows: 1

   * - Figure
     - SS
     - TT
     - FF
   * - Setup WNS, func and capture (ps)
     - +26.8
     - +87.2
     - +117.7
   * - Setup WNS, shift (ps)
     - +491.9
     - +622.3
     - +696.5
   * - Hold WNS, every mode (ps)
     - +33.0
     - +19.4
     - +8.4

No endpoint misses, so TNS is 0 in every mode and corner.

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Router violations, DRC violations
     - 0, 0
   * - Static drop at the workload's power (limit 0.6%)
     - 0.262% (1.83 mV)
   * - Power of the workload window
     - 9.80 mW
   * - Clock latency, skew, clock-pin slew
     - 171.5 ps, 14.9 ps, 43.3 ps
   * - Cells placed, utilization
     - 47,382, 67.8% of the core
   * - Lines and branches covered
     - 100%, 100%
   * - Mutants caught, over all modules and in control logic
     - 90%, 85%
