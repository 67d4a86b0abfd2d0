Sign-off from a clean checkout
==============================

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran once on a clean clone
of commit e45d405 with ``build/`` empty, with the sign-off command at version
1.6d. It synthesized both levels, laid out the tile and the block to GDS and
views (with the ECO stage of the run record *ECO stage on the routed
block*), ran the whole sign-off command at the tile and then at the block,
and then the project's own checks, the mutant proofs and the netlist
simulations. make ended with every step passed but the block's sign-off,
which ended ``SIGNOFF OPEN``.

The whole run took 174 minutes: 13 for synthesis and both layouts, 57 for
the tile's sign-off, 91 for the block's and 10 for the own checks, the
mutant proofs and the netlist simulations. Every figure below equals that of
an earlier whole run of the same design and flow, made before these commits
landed, except the block's mutant score, whose bench has since gained the
stuck bit at 1 in ``u_ram3``.

Verdicts
--------

::

   SIGNOFF PASS iq_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   SIGNOFF OPEN baroque_iq (not signed off): 29 passed; open: mutants;
     not applicable: frozen, antenna, faults, record

``record`` is not applicable because the run wrote its figures into
``runs/signoff.csv`` (26 for the tile, 27 for the block). The block's
``levels`` check read the tile's passing report of the same run::

   levels/iq_tile: build/signoff/iq_tile/report.json says PASS

The block's only open check is the mutant score over all modules::

   OPEN  mutants  1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Its two rows in ``signoff/pending`` give the causes: survivors 0, 9 and 21,
which the command's prover left undecided and ``make mutant-proofs`` proves
(a row that starts with 'tool:'), and 7, 29 and 16, which rest on reading
(run record *First mutant runs*, sections Fourth and Fifth mutant run). The
control draw passes with 18 of 20.

Timing
------

Worst slack in ps from the sign-off command, SS (0.63 V, 100 C), TT and FF
(0.77 V, 0 C). Every endpoint meets its check, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - tile, func
     - +26.8
     - +87.2
     - +117.7
     - +33.0
     - +19.4
     - +8.4
   * - tile, shift
     - +491.9
     - +622.3
     - +696.5
     - +33.0
     - +19.4
     - +8.4
   * - tile, capture
     - +26.8
     - +87.2
     - +117.7
     - +33.0
     - +19.4
     - +8.4
   * - block, func
     - +144.5
     - +301.3
     - +353.2
     - +35.8
     - +24.3
     - +14.0
   * - block, shift
     - +746.8
     - +1045.3
     - +1204.7
     - +31.9
     - +14.9
     - +3.2
   * - block, capture
     - +115.8
     - +301.3
     - +353.6
     - +25.3
     - +12.9
     - +4.7

Paths through a payload SRAM are estimates, because its view is typical
only and the constraints derate it by 10% each way. No worst path above
runs through one.

Flat timing of the block with the routed tile netlists and their own
parasitics in place of the views (``make flat-timing``, all six sessions
pass, TNS 0):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +30.8
     - +31.8
     - +330.3
     - +11.7
   * - shift
     - +178.5
     - +20.6
     - +918.3
     - +3.0
   * - capture
     - +30.8
     - +20.4
     - +329.7
     - +6.3

The hold at FF in shift was +3.4 ps before the ECO stage and is +3.2 ps after
it (sign-off), and +3.0 ps flat. The tile's +8.4 ps did not move, because its
ECO stage found nothing to repair.

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Block
   * - slew, worst at SS (limit 320 ps)
     - 260.8 ps
     - 280.6 ps
   * - capacitance, worst at SS (limit 23.04 fF)
     - 6.10 fF
     - 2.08 fF
   * - clock slew at TT (limit 60 ps), skew
     - 43.3 ps, 14.9 ps
     - 45.0 ps, 16.6 ps
   * - router violations, opens, shorts
     - 0, 0 of 47,690 nets, 0
     - 0, 0 of 48,136 nets, 0
   * - DRC (windows the command drew)
     - 0 on 36 of 100
     - 0 on 241 of 1,204
   * - LVS
     - pass, 0 opens, 0 shorts, 370 port labels
     - pass, 0 opens, 0 shorts, 2,080 port labels
   * - static drop at the workload's power, VDD / VSS (limits 0.6% tile, 1.8% block)
     - 0.249% / 0.262%
     - 1.252% / 1.228% (estimate)
   * - power of the workload at TT
     - 9.80 mW
     - 143.5 mW (estimate)
   * - cells, synthesized / placed
     - 41,505 / 47,382
     - 27,288 / 45,849 spine cells
   * - mutants, all / control (bars 85% / 70%)
     - 27 of 30 / 17 of 20
     - 24 of 30 (open) / 18 of 20
   * - line / branch coverage (bar 90%)
     - 100% / 100%
     - 97.8% / 95.9%
   * - bench runs on RTL, synthesized and routed netlists
     - 11 of 11 each
     - 12 of 12 each
   * - issue rate, sustained / power window
     - 7.899 / 8.000
     - 7.899 / 8.000

The block's drop and power rest on the SRAM's stated power (its Liberty
power plus 1.5 mW for each SRAM), so both are estimates.

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - 9 tile chains (13 s) and 85 block chains (197 s) pass shift, capture
       and shift, with the five phases made on chip from ``scan_clk``; the
       block's unload after capture held 140 unknown bits of 46,334
   * - ``make reset-sim``
     - RTL 86 checks and routed netlists 36 checks pass, every control output known after reset
   * - ``make flat-timing``
     - 6 of 6 sessions pass (table above)
   * - ``make shift-ir``
     - tile 0.055% / 0.056% (limit 0.75%), block 0.302% / 0.293% (limit
       2.25%), VDD / VSS
   * - ``make layout-check``
     - every floorplan, scan and layer target passes at both levels; SLVT
       2.1% of the placed tile and 1.6% of the placed top (limit 25%)
   * - ``make mutant-proofs``
     - 6 of 6 cases as expected: 0, 21, 98 and both parts of 9 proved, the
       wrong lane of 0 failed; 107 open
   * - ``make netlist-bench``
     - 12 of 12 runs pass in 56 s on the routed block netlist with the routed tile
       netlist in all eight places; dispatch to issue 8, head loop 1 and
       cross-tile wakeup 4 cycles (``chains``), issue rate 7.899 (``workload``)
   * - ``make netlist-mbist``
     - 2 of 2 pass in 15 s: ``mbist`` with good SRAMs, and ``mbist_fault`` with
       FAIL naming exactly ``u_ram3`` and ``u_ram6``

Drops summed across the levels
------------------------------

Static drop is linear in current, so the sum at 1.25 times the workload's
power is 1.25 times the sum of the two levels' drops. The specification's
limit for the sum is 3% per rail.

.. list-table::
   :header-rows: 1

   * - Rail
     - Tile + block at the workload's power
     - At 1.25 times that power
     - Shift, tile + block
   * - VDD
     - 0.249% + 1.252% = 1.501%
     - 1.877% of 3%
     - 0.055% + 0.302% = 0.357% of 3%
   * - VSS
     - 0.262% + 1.228% = 1.490%
     - 1.863% of 3%
     - 0.056% + 0.293% = 0.349% of 3%

The sums add each level's worst point, which need not lie under one another,
so they bound the drop from above. Sign-off takes its drop at TT against
0.7 V, and the shift check at SS against 0.63 V.

Release runs and self-test
--------------------------

After ``make signoff``, the release bars ran on the same build, one whole
run at a time, each with an output folder of its own and 8 threads::

   signoff run signoff/iq_tile.toml --release -j 8 --out build/release/iq_tile
   signoff run signoff/baroque_iq.toml --release -j 8 --out build/release/baroque_iq

The tile's ended ``SIGNOFF PASS iq_tile: 28 passed; not applicable: frozen,
macros, antenna, rebuilt, levels, faults`` in 42 minutes. Its ``record``
check compared the run's figures with those that ``--record`` had written
(28 items pass).

The block's ended ``SIGNOFF FAIL baroque_iq (not signed off): 30 passed;
failed: mutants; not applicable: frozen, antenna, faults`` in 70 minutes.
The release bars refuse exactly one item, the mutant score over all
modules, which the ordinary run leaves open on its pending rows::

   FAIL  mutants  1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

Every other check passed under the release bars, ``levels`` (the tile's
passing report) and ``record`` (29 items) among them. The mutant score has
had five runs, each after a bench extended for the survivors, and its
causes stand in ``signoff/pending``, so release 1.0 is made from this build
with the block's mutant rows standing: the tile is signed off, the block is
not, and the refusal above is the block's release verdict.

``make selftest THREADS=4`` ran on the same build after the own checks had
written their scan dumps: 28 of 28 bad inputs caught and 9 good inputs
passed, in 662 s. A first try, run while the block's sign-off was still
going, failed: it listed its shift-mode drop case ``shift_ir_scope`` as not
caught (27 of 28), because that case starts from the scan dump that
``make scan-sim`` writes later in ``make signoff``, and the drop check
stopped with ``cannot read dump`` before it reached the planted fault.
``make selftest`` therefore needs ``make scan-sim`` first; it does not
build the dump itself.

``make handoff`` wrote every hand-off view of both levels from this build in
42 s.

Second clean run, commit 2365e98
--------------------------------

A second ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran on a fresh
clone of commit 2365e98 (the design and flow of e45d405, with later
commits in ``doc/``, ``runs/`` and the README only), with ``build/`` empty
and an empty ``HOME``. make ended with exit status 0 in 167 minutes.

::

   SIGNOFF PASS iq_tile: 27 passed
   SIGNOFF OPEN baroque_iq (not signed off): 29 passed; open: mutants
     (24 of 30, the same six survivors)

``--record`` left ``runs/signoff.csv`` byte for byte as committed. Flat
timing (six sessions, worst hold +3.0 ps in shift at FF), the shift-mode
drop (tile 0.055% / 0.056%, block 0.302% / 0.293%), the Vt check (2.1% and
1.6%), the mutant proofs (6 of 6), the bench on the routed netlists (12 of
12) and MBIST on them (2 of 2) gave the figures of the first run, so the
README's table stands for release 1.0.

That run left one committed file changed: ``make layout-pictures`` had
written ``runs/baroque_iq_route.png`` anew, with other bytes and the same
picture. Pictures are now written into ``build/pictures/``, and only
``make runs-pictures`` copies them into ``runs/``, so that ``make signoff``
leaves the checkout as it found it.

