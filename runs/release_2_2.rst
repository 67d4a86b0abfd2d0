Release 2.2: tile select faults and the APB chain's shift budget
================================================================

Release 2.2 mends two faults in the tile's move and select logic and one
shift constraint that timed a scan chain against the wrong clock. Each
changes the tile's RTL or the block's constraints, so both levels were laid
out again. The new base also holds release 2.1's ``ERROR_STATUS.OVERFLOW``
and ``ID`` 0x1B0A_0002 in its RTL, taken from ``eco/error_overflow.patch``,
and uses none of its spare cells. The ECO of release 2.1 stays in the tree
(``eco/``, ``flow/eco/``, ``tools/eco.mk``, ``signoff/baroque_iq_eco.toml``)
and runs at commit f4d555b.

Causes and fixes
----------------

A head whose producer's bypass is cut stayed at its head. The move logic
works out the cascade for every candidate producer ahead of the select, and
its wake match counted the candidate's destination as waking the head
without the cut term that the issue register applies (candidate
speculative, not a load, a miss valid in the cycle). D, which reads P, then
stayed at W0 for P's held write, and the ready op Y behind it issued two
cycles late. The match now carries the cut term.

A waiting replay was put behind younger ops. A squashed op waits in the
shadow buffer until its load's fill, which has no latest time, and every op
that enters W0 meanwhile advances the tile's 8-bit age. After about 128 of
them the modulo-256 compare of the replay select ranked younger window heads
first, and the shadow buffer's age-order matrix, written with the same
compare, could order a new entry ahead of an older waiting one. Widening the
age only moves the wrap. The tile now keeps every live age within half the
range by a rule, the span hold: while any live op (a window head, the issue
register or a shadow entry) is 96 or more entries behind the next age, the
tile returns no W0 credit, and credits of entries that leave W0 meanwhile
are owed and returned one a cycle after the hold. The spine can then send at
most ``WINDOW_DEPTH`` more ops, so two live ages differ by less than 128 and
every compare is exact. The shadow buffer's fallback to its lowest
candidate, which only wrapped ages needed, is removed. The logic adds 21
8-bit compares and a 4-bit count to each tile.

The APB domain's chain was timed against the spine's shift phase. The shift
constraints put every scan port from 8 x ``TILE_CHAINS`` up on phase 4, so
``scan_in[81]`` and ``scan_out[81]`` counted from the mean arrival of
``shift_ph4``, the spine's tree, while the chain's flops are clocked by
``shift_ph4_apb``. Each chain is now timed against the phase clock created on
the root of its clock, which ``scan_chain_root`` finds from the chain's last
cell as the stitching groups chains, and the functional constraints find
the APB domain's chain the same way instead of by the instance name of its
last flop.

Tests
-----

Each test drives only the block's ports and was run on the tile RTL of
commit f4d555b and on the mended RTL, in Poppy and in Verilator.

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Test (run)
     - Release 2.1's tile
     - Release 2.2's tile
   * - ``bypass_cut_move`` (``chains``), tiles 2 and 5
     - Y two cycles after P, D before Y: fails
     - Y at P+1, D at P+2: passes
   * - ``replay_age_wrap`` (``slot_bound``), each of the eight tiles
     - 401 stream ops taken, ``disp_ready`` never low, V 119 cycles after
       its fill: fails
     - 106 ops taken before the fill, ``disp_ready`` low for 308 cycles, V
       8 cycles after its fill, as behind a stream of 60: passes

The mutation draws of the sign-off command then showed three more gaps,
which got tests of their own: the span hold removed in one tile
(``replay_age_wrap`` was first run in tile 0 alone), the cut term of the
replay head as producer of the W0 head inverted (``replay_wakes_head``), and
a W0 that reports empty with an op at its head (``mbist_held_head``). Each
was shown to fail on a copy of the RTL with that mutation. ``bypass_spec``
checks ``iss_spec`` of ops woken by a bypass from every window head and
source. The tile's surviving mutant 29 is the bypass term of the replay
head's third source, which no legal traffic reaches, since the op that
would feed it must be selected in the cycle before a replay, and a probe saw
no hit in the twelve runs.

Two tests were added after the first clean run, and run on the mended RTL
in Poppy and in Verilator. ``span_hold_head`` holds a live op at the W3 head
instead of in the shadow buffer: an op sent after its load's miss waits
unready while a stream of 400 cycles goes to its tile. In every tile
``disp_ready`` fell with exactly 106 stream ops taken (95 + 7 + 4, derived in
the specification's Verification section), stayed low for 307 cycles, and
rose five cycles after the op was on its port, 7 cycles after the fill.
Before any hold and after each, each tile took exactly 36 ops behind a
blocked head, its eight W0 credits among them. Each check was seen to fail:

.. list-table::
   :header-rows: 1
   :widths: 40 60

   * - Tile under test
     - ``span_hold_head``
   * - RTL of commit f4d555b (no span hold)
     - the stream of 400 cycles never lowered ``disp_ready``, in all eight
       tiles
   * - hold threshold 95, or 97
     - 105 (107) stream ops taken when ``disp_ready`` fell, expected 106
   * - window heads left out of the hold
     - ``disp_ready`` never low (``replay_age_wrap`` still passes)
   * - owed count stops at 7
     - 35 ops taken after the hold and 36 before, credits changed by -1
   * - first owed credit counted twice
     - 37 after and 36 before, and the model's W0 overflow error
   * - owed credits returned one cycle late
     - ``disp_ready`` rose six cycles after the op, expected five
   * - owed credits not counted
     - ``disp_ready`` still low 45 cycles after the op (the tile lost its
       credits)

``reuse_replay_order`` answers the tile's control mutant 110, which wrote a
reused shadow entry's age order against the stale age of its previous op.
In tiles 3 and 7, for each shadow entry in turn, eight squashed ops fill the
buffer, the one at the chosen entry is released, a younger op N takes its
entry, and a miss squashes the other seven and N. Each must replay once,
oldest first, the first at the miss's apply cycle plus two and the rest
every other cycle. With 110 on, N never replayed and the replay head took an
empty entry (40 errors); without it the run passes in 0.1 s.

The tile's control mutants 102 and 108 cannot change a block output, so no
test through the block's ports can catch them. 102 resets
``wake_own_out_q`` to 1, which differs only in the first cycle after reset,
when no tile accepts a wakeup because every ``wake_valid_q`` is still
cleared. 108 lets ``idle`` rise while the issue register holds an op, but the
spine's drain monitor also counts the tile's ``iss_valid`` output in the
next cycle, so ``drained`` is the same in every cycle. All eleven runs and
the new test gave line-for-line the same output with either mutant on. Both
break the tile-port contract and are left to a tile-level bench, which the
project does not have.

Layout
------

Both levels were laid out from the committed flow with 8 threads. The tile's
ECO stage now also judges the scan enable tree in shift: a branch that
placement's repair had given a ``BUFx2`` reached 325.6 ps at SS against the
limit of 320 ps, and one buffer mended it. The block's shift hold at the
tiles' scan inputs missed by 4.0 ps at FF after routing, although the shift
stage had repaired it on estimated wires with 50 ps of extra margin. A new
stage, ``flow/top/shift_eco.tcl``, repairs shift hold on the extracted wires
of the routed block (29 endpoint nets, 100 buffers) before the slew ECO.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (flow's own report)
     - Release 2.0 (2.1's base)
     - Release 2.2
   * - tile setup at SS, hold at FF (func)
     - +9.8 / +8.0 ps
     - +10.6 / +5.9 ps
   * - tile shift electrical violations
     - 0
     - 22 before the ECO, 0 after
   * - tile cells placed, utilization
     - 49,227, 68.51%
     - 48,077, 67.20%
   * - block setup at SS, hold at FF (func)
     - +131.8 / +17.4 ps
     - +83.9 / +11.3 ps
   * - block cells placed, utilization
     - 50,310, 24.08%
     - 49,118, 23.82%
   * - drop VDD / VSS (spine cells)
     - 0.65% / 0.64%
     - 0.65% / 0.64%

The release 2.0 column is the clean run of f4d555b below.

Clean runs
----------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` was run three times on a
fresh clone in the project's folder, with ``build/`` empty and an empty
``HOME``. Every run gave the same synthesized netlists and final DEFs, equal
to those of the development build above.

.. list-table::
   :header-rows: 1
   :widths: 14 12 74

   * - Commit
     - Time
     - Result
   * - b3497e1
     - 80 min
     - exit status 2: tile ``SIGNOFF PASS`` (27), block ``SIGNOFF OPEN`` on
       mutants alone (29), and two own checks failed (below)
   * - 60a16c9
     - 74 min
     - exit status 0: tile ``SIGNOFF PASS`` (27), block ``SIGNOFF OPEN`` on
       mutants alone (29), every own check passing
   * - cd449ae
     - 83 min
     - exit status 0, as 60a16c9, with ``span_hold_head`` and
       ``reuse_replay_order`` in the bench; the tile's control draw caught
       18 of 20 (17 before)

The two failures of the first run were in the project's own checks. Commit
422be5b adds ``owed_q`` to the reset testbench's watch list, and commit
81caadc makes the block's shift hold ECO put back each dont_touch flag
instead of clearing it (440 spares had lost it). The final DEF is the same.

.. code-block:: text

   SIGNOFF PASS iq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN baroque_iq (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record
   scan: 9 passed, 0 failed / scan: 85 passed, 0 failed
   rtl: reset: 87 passed, 0 failed / netlist: reset: 36 passed, 0 failed
   flat: 6 passed, 0 failed          shift_ir: 4 passed, 0 failed
   layout check: 0 failed (tile and block, placed and routed), SLVT 1.4% / 0.6%
   mutant proofs: 6 passed, 0 failed
   netlist: bench: 12 passed in 53 s / netlist: mbist: 2 passed in 17 s
   exit 0 after 83 min

Sign-off figures of the run of cd449ae (``runs/signoff.csv``, unchanged from
the first run): block setup +85.5 ps (capture, SS), hold +7.6 ps (capture,
FF), power 144.13 mW (estimate); tile setup +11.4 ps, hold +8.6 ps, power
9.89 mW. Flat timing: setup +75.1 ps at SS, hold +5.7 ps at FF (shift, on
the phase ring). Mutants: block 24 of 30 with the same six survivors as
release 2.0 (open), control 19 of 20; tile 29 of 30 (survivor 29,
unreachable) and 18 of 20 in control (102 and 108, which change no block
output). The command's prover (1.6d) again left the block's 0, 9 and 21
undecided.

Release bars on the build of cd449ae (``signoff run --release -j 6``): the
tile ended ``SIGNOFF PASS`` with 28 checks passing in 27 minutes, ``lock``
and ``record`` among them, and the block ``SIGNOFF FAIL`` on the mutant score
alone, with 30 checks passing and ``record`` 29 of 29, in 47 minutes.
``make handoff`` wrote both levels' views on that build, the block's shift
constraints putting ``scan_in[81]`` and ``scan_out[81]`` on
``shift_ph4_apb``. ``make selftest`` of commit 539fbf4 on the same build
caught 29 of 29 bad inputs and passed 9 good ones in 303 s. Its four cases
of the spare ECO's target check run only with ``--eco``, since make no
longer builds that ECO.

Not run or open
---------------

* The block's mutant score, 24 of 30 against 26 (``signoff/pending``).
* The tile's control survivors 102 and 108 need a tile-level bench.
* The bench's latency-bound check does not model the span hold. It checks
  an op dispatched while its tile owes credits from a hold as though the
  tile were free, which is stricter than the specification's reading
  (Verification), and ``span_hold_head`` checks the hold exactly. The span
  hold is not driven from the issue register alone, since an op stays there
  one cycle.
* The exact rise of ``disp_ready`` five cycles after the held op's issue
  rests on reading an owed credit's return like the cycle in which an entry
  leaves W0. The tile ports table gives ``credit_valid`` no timing of its
  own.
