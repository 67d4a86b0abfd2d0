MBIST start behind a dispatch
=============================

An MBIST start must wait until the block has drained, because March C-
overwrites every payload SRAM. A bench sequence in run ``test=mbist`` now
sends a full group of eight ops (loads and ops with two and three sources
among them) and starts MBIST so that it reaches the core at every offset of
the dispatch-to-tile pipeline, then checks every op against the reference
model once MBIST has ended.

With the RTL of commit c2c810a, the new sequence failed:

::

   fail run/test=mbist: BENCH FAIL cycle 6507: port 0 issued an unknown op
   (payload 0000000000000000 slot 0 dst 98), after: [6464] drained after 0 cycles

The drain monitor counted an op as in flight while it was in the group
buffer, the crossbar or on ``in_valid``, and afterwards through the tile's
``idle`` output. ``idle`` is registered, so it shows the tile's input
register one cycle late, and in that cycle the monitor saw nothing. A start
that arrived then began March C- with the op still in the tile, and the op
issued later with the SRAM's test pattern as its payload. The monitor now
holds ``in_valid`` for one more cycle (``rtl/spine/iq_drain_monitor.v``).

.. list-table::
   :header-rows: 1

   * - RTL
     - Sign-off bench check
   * - before the fix
     - 14 of 15 items, ``run/test=mbist`` fails
   * - commit 693eb31
     - 15 of 15 items, ``bench_issue_per_cycle`` 7.899
