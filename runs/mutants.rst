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

Third mutant run
----------------

The bench gained MBIST runs that pause in shift mode, a shadow entry reused
behind an older live one in every tile, and a core reset with an APB request
outstanding (commit 693eb31). The draw is unchanged.

.. list-table::
   :header-rows: 1

   * - Level
     - Over all modules
     - Control logic
   * - ``baroque_iq``
     - 23 of 30 (77%, open)
     - 18 of 20 (90%, met)

Mutants 19 (``scan_en`` in the shift select), 92 (the shadow age matrix) and
94 and 104 (``reset_wait_q``) are now caught. The second run's record called
94 and 104 registers rewritten before use, which was wrong. The survivors are
these, the first seven from the draw over all modules and the last two from
the control draw.

.. list-table::
   :header-rows: 1

   * - Mutant
     - Why the bench does not catch it
   * - 0, ``count_q[0]`` stuck at 0 in ``count_q <= ONE``
     - read as equivalent: clearing bit 0 changes no comparison with one
   * - 9, reset of the broadcast's ``clr_valid``
     - read as equivalent: the only stale clear falls in the first reset
       cycle, which the tiles' own reset drops
   * - 21, a write of the shadow age matrix
     - the mutated net drives nothing in the mutant netlist
   * - 7, ``count_q == 1`` stuck at 1 in the slot free list
     - matters only when a tile holds 63 or more slots, and a tile holds at
       most about 53
   * - 29, slot 17 of tile 5 never returned
     - changes only which slots are used until a tile holds all 64
   * - 14, ``|word`` in the MBIST compare
     - needs a faulty SRAM, which the bench cannot make from outside
   * - 16, the phase ring's shift condition
     - needs ``scan_clk`` in shift mode, which shifts the chains of the final
       netlist but not of the RTL, so no run passes at both
   * - 98 (control), ``entry_mask`` write enable stuck at 1
     - read as equivalent: the decay write overrides it, and enter and
       update write the same value
   * - 107 (control), ``handshake_idle`` stuck at 1 for
       ``command_select_q``
     - read as equivalent: the core reads the command only at a serve that
       is not fresh, and the command cannot change before one

The prover gives each survivor 20 s of CPU and decided none of them, so the
ones read as equivalent still count as survivors. A longer ``patience`` did
not change that limit. No bench run can catch any of the seven, so this draw
allows at most 23 of 30 over all modules, below the bar of 26.

Fourth mutant run
-----------------

The bench gained the ``mbist_fault`` run, with faults planted in the
payload SRAM model, and ``slot_bound``, which holds a tile at its bound of 48
slots. These runs were made on versions of the bench that did not land as
commits; the bench that landed is that of commit b838593. In a whole
sign-off whose fault run had a data bit of ``u_ram1`` stuck at 0 and aliased
words in ``u_ram6``, mutant 14 still survived at 23 of 30. The mutant is the
compare of ``u_ram3`` against the all-zero word (the mutated ``|word`` feeds
bit 3 of ``mismatch`` in the mutant netlist), which only a bit stuck at 1 in
that SRAM reaches. The landed run plants a bit stuck at 1 in ``u_ram3``
instead, still one SRAM in each row.

.. list-table::
   :header-rows: 1

   * - Run
     - Over all modules
     - Control logic
   * - whole sign-off, stuck at 0 in ``u_ram1`` (bench not landed)
     - 23 of 30 (77%, open)
     - 18 of 20 (90%, met)
   * - ``--only lock,design,bench,mutants`` with the stuck bit at 1 in ``u_ram3``
     - 24 of 30 (80%, open)
     - 18 of 20 (90%, met)

The second run took 17 minutes on 5 threads, and all 12 bench runs passed
in it. The survivors over all modules are 0, 9 and 21, which
``make mutant-proofs`` proves unable to change an output (run record
*Proofs of the surviving mutants*), 7 and 29, which need more slots than a
tile can hold, and 16, which needs the scan clock in shift. In the control
draw, 98 is proved and 107 stays open. With 0, 9 and 21 replaced by fresh
draws, as the command replaces a mutant that its own prover settles, the
score would be 24 plus what the three new draws give, against the bar of 26.

Fifth mutant run
----------------

The sign-off command at version 1.6d was run again on the mutants at commit
e45d405, to try the row that starts with 'tool:' once more::

   signoff run signoff/baroque_iq.toml --only lock,design,bench,mutants -j 5 --out OUT

.. list-table::
   :header-rows: 1

   * - Run
     - Over all modules
     - Control logic
   * - ``--only lock,design,bench,mutants``, version 1.6d, commit e45d405
     - 24 of 30 (80%, open)
     - 18 of 20 (90%, met)

The bench's 12 runs passed in 124 s and the mutant check took 741 s. The
draw and the survivors are those of the fourth run: 0, 7, 9, 16, 21 and 29
over all modules, 98 and 107 in the control draw, and the prover again
proved none of them equivalent (``0 others proved equivalent``). The command
now also says that it did not try the survivors for differences that no
output uses, because the design is too large. The 'tool:' row therefore
stands, with ``make mutant-proofs`` as the project's own check in its place.

Sixth mutant run
----------------

The 'tool:' row was tried again at commit cf31d03, whose RTL and bench are
those of release 2.2 (commit cd449ae), on a fresh ``build/``::

   signoff run signoff/baroque_iq.toml --only mutants -j 6 --out OUT

.. list-table::
   :header-rows: 1

   * - Run
     - Over all modules
     - Control logic
   * - ``--only mutants``, version 1.6d, commit cf31d03
     - 24 of 30 (80%, open)
     - 19 of 20 (95%, met)

The check took 627 s. The survivors are the same six, 0, 7, 9, 16, 21 and
29, with 98 in the control draw. The prover again proved none of them
equivalent (``0 others proved equivalent``) and again did not try them for
differences that no output uses, since the design is too large. The 'tool:'
row stands, with ``make mutant-proofs`` in its place.
