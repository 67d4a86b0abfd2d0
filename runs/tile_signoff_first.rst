First whole sign-off run of the tile
====================================

A whole ``signoff run signoff/iq_tile.toml`` was started on the routed tile
(flow of commit a626d04) while the bench was still being extended, so its
function checks read a bench that was being edited. It had not finished
when the session ended. The checks that reported:

.. list-table::
   :header-rows: 1

   * - Check
     - Verdict
     - Note
   * - lock, placement, design, size, grid, routing
     - pass
     -
   * - lvs
     - pass
     - metal and vias traced to every pin; the kit has no device deck
   * - equiv, rtl, crossings
     - pass
     - rtl took about an hour
   * - parasitics, corners, slack, electrical
     - pass
     - setup +18.0 ps, hold +4.6 ps at worst, all modes
   * - power, ir
     - pass
     - static drop within the tile's 0.6%, fed at its M6 pins
   * - structure
     - fail
     - six ``wake_in_own`` bits unread by design; now allowed with a reason
   * - bench, coverage, mutants
     - fail
     - run ``test=mbist`` failed in a bench version whose MBIST start came a
       few cycles after a dispatch (see ``mbist_dispatch_race`` in
       ``signoff/pending``)

drc, gatesim, clocks, sdc, constrained, exceptions, goals and record had not
reported. The run is to be repeated on a settled bench before the tile can
be called signed off.
