First mutant runs
=================

The first runs of the sign-off command's mutant check, at commit 046ae54 with
all ten bench runs passing, gave these scores.

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules (bar 85%)
     - Control logic (bar 70%)
     - Time
   * - ``iq_tile``
     - 17 of 30 (57%)
     - 16 of 20 (80%)
     - 631 s
   * - ``baroque_iq``
     - 20 of 30 (67%)
     - 11 of 20 (55%)
     - 797 s

The survivors group as follows.

* Replay age order in the shadow buffer (``iq_shadow.v``, the age matrix).
  The bench did not check that squashed ops replay oldest first.
* Bin-specific shadow logic (confirm, squash and result mask bits of one bin).
  The bench did not make misses in every one of the four bins while shadow
  entries held them.
* Single scoreboard entries and single wake lanes (a kill bit of one register,
  the stay rule for one wake lane). Random traffic reaches only some tags and
  lanes in short runs.
* The speculative bit through the bypass, the idle output while an op sits
  only in the issue register, a reset value of ``wake_own``, a window counter,
  and the APB side's wait after a core reset.

Both levels stand in ``signoff/pending`` with these figures while the bench is
extended. The RTL is not changed for any mutant.

Second mutant runs
------------------

The bench then gained replay-order checks in every tile, misses in all four
bins with fresh tags, stale speculation after a replay, the stay rule for
every wakeup lane and window, and MBIST around a held load (commit f92dd21).

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules
     - Control logic
   * - ``iq_tile``
     - 27 of 30 (90%, met)
     - 17 of 20 (85%, met)
   * - ``baroque_iq``
     - 22 of 30 (73%, open)
     - 15 of 20 (75%, met)

Of the block's eight survivors, five were read as unreachable: a window
counter bit that can't change a load of one, a stale clear that the spine's
longer reset hides, the APB side's reset wait whose values are rewritten
before use, a net that drives nothing in the mutant netlist, and an MBIST
fault that needs a faulty RAM. The prover timed out on the block, so they
count as survivors. The slot free list's upper slots (a tile holds at most
about 50 of its 64 slots) and two shift-mode mutants, which the gate-level
runs hold off, remain. This draw therefore allows at most 25 of 30, and
reaching the bar needs another draw or a bench of the spine alone.

A probe of the MBIST run saw a group dispatched about 4 cycles before an
MBIST START reached the core issue its two loads with the slot's previous
payload. The bench was moved off that timing while its cause is unknown, and
the case stands in ``signoff/pending`` as ``mbist_dispatch_race``.
