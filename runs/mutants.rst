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
