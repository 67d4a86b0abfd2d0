Release 2.0 sign-off from a clean checkout
==========================================

The record of release 2.0
-------------------------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran once on a fresh clone of
commit 9b1d988 in the project's folder, with ``build/`` a link to an empty
folder and an empty ``HOME``, with the sign-off command at version 1.6d.
Commit 9b1d988 holds the RTL, testbench, constraints and flow of d0138ea and
adds only documents and records. make ended with exit status 0 after 78
minutes: 6 for synthesis and both layouts, 24 for the tile's sign-off, 43 for
the block's and 6 for the project's own checks, the mutant proofs and the
netlist simulations. Nothing else ran on the machine.

::

   SIGNOFF PASS iq_tile: 27 passed; not applicable: frozen, macros, antenna,
     rebuilt, levels, faults, record
   SIGNOFF OPEN baroque_iq (not signed off): 29 passed; open: mutants;
     not applicable: frozen, antenna, faults, record
   OPEN  mutants  1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)
     pass control: 95 % (at least 70), 19 of 20 caught

``lock`` applied and passed at both levels, since the clone lay in the
project's folder. Every figure that the run wrote into ``runs/signoff.csv``
equals the run of f267e26 below, so the file is unchanged, and every worst
slack, slew, drop, power, coverage and size figure in the tables below came
out the same to the last digit printed. The retry of the ``tool:`` row found
the prover of version 1.6d still leaving mutants 0, 9 and 21 undecided.

``signoff run signoff/iq_tile.toml -j 8 --release`` on this run's build, in
the clone, with its own output folder: ``SIGNOFF PASS iq_tile: 28 passed``
(lock and record among them, record 28 of 28) in 24 minutes. The block's
release run on this build was started after it and had not finished when
these records were written; the block's release run of the f267e26 build
(below, at d0138ea) stands.

The project's own checks in the same run, each with its summary line::

   scan: 9 passed, 0 failed          (tile chains)
   scan: 85 passed, 0 failed         (block chains)
   rtl: reset: 86 passed, 0 failed
   netlist: reset: 36 passed, 0 failed
   flat: 6 passed, 0 failed
   shift_ir: 4 passed, 0 failed
   layout check: 0 failed at both levels, placed and routed
   Vt mix: SLVT 1.4% (tile), 0.8% (top)
   mutant proofs: 6 passed, 0 failed
   netlist: bench: 12 passed, 0 failed, in 46 s
   netlist: mbist: 2 passed, 0 failed, in 16 s

The run of f267e26
------------------

Before d0138ea, ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` ran once on a fresh clone of
commit f267e26 with ``build/`` empty and an empty ``HOME``, with the sign-off
command at version 1.6d. It synthesized both levels, laid out the tile and
the block with their spare groups to GDS and views, ran the whole sign-off
command at the tile and then at the block, and then the project's own
checks, the mutant proofs and the netlist simulations. The whole run took
155 minutes: 19 for synthesis and both layouts, 48 for the tile's sign-off,
76 for the block's and 12 for the own checks. A CI rehearsal ran beside the
layouts and the tile's sign-off.

Both synthesized netlists and both final DEFs were byte for byte those of
the development build made from the same scripts (run record *Release 2.0
layout*).

Verdicts
--------

::

   SIGNOFF PASS iq_tile: 26 passed; not applicable: lock, frozen, macros,
     antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN baroque_iq (not signed off): 28 passed; open: mutants;
     not applicable: lock, frozen, antenna, faults, record

The block's only open check is the mutant score over all modules, with the
same six survivors as release 1.0 and the rows of ``signoff/pending``
written for this draw::

   OPEN  mutants  1 of 2 items passed
     fail all: 80 % (at least 85), 24 of 30 caught (0 others proved equivalent)

The control draw passes with 19 of 20, its survivor being 98, which
``make mutant-proofs`` proves. ``lock`` did not apply because the clone lay
outside the project's folder, where the locked limits are kept; ``signoff
lock`` in the working checkout printed ``LOCK PASS``. ``record`` did not apply
because the run wrote its figures into ``runs/signoff.csv`` (26 for the
tile, 27 for the block).

make ended with an error
------------------------

make ended with exit status 2, because ``make netlist-bench`` and ``make
netlist-mbist`` failed on the same 7 of the 22 MBIST race cases::

   BENCH FAIL cycle 10127: MBIST race layout 0 offset 2 at GAP 0: disp_ready rose 652 cycles after START, release 1.0 gave 686

The testbench compares the drain of each race case at ``GAP`` 0 with the
figures of release 1.0's RTL, which had been taken in the sign-off command's
simulator. The project's own simulator, which runs the netlists, gave 652 on
release 1.0's RTL, on release 2.0's RTL and on the routed netlist alike,
because the race group's drain follows the traffic before it and each
simulator draws its own ``$urandom`` stream. The netlist therefore behaves
as the RTL, and the check was wrong for that simulator. Commit d0138ea keeps
both sets of release 1.0 figures, chosen by the simulator, and leaves the
sign-off simulator's branch as it was. At d0138ea, on the same build::

   netlist: bench: 12 passed, 0 failed, in 85 s
   netlist: mbist: 2 passed, 0 failed, in 68 s

The sign-off's own bench, coverage and mutant checks compiled the branch
that d0138ea does not change, so their figures stand for d0138ea. ``signoff
run signoff/baroque_iq.toml --only bench`` at d0138ea passed all 17 items.
The clean run of 9b1d988 (above), whose design and bench are those of
d0138ea, is that run.

Timing
------

Worst slack in ps from the sign-off command, with release 1.0's clean run in
parentheses. Every endpoint meets its check, so every TNS is 0.

.. list-table::
   :header-rows: 1

   * - Level and mode
     - Setup SS
     - Setup TT
     - Setup FF
     - Hold SS
     - Hold TT
     - Hold FF
   * - tile, func and capture
     - +9.3 (+26.8)
     - +80.4 (+87.2)
     - +113.5 (+117.7)
     - +26.4 (+33.0)
     - +16.5 (+19.4)
     - +7.9 (+8.4)
   * - tile, shift
     - +508.0 (+491.9)
     - +625.1 (+622.3)
     - +694.2 (+696.5)
     - +26.4 (+33.0)
     - +16.5 (+19.4)
     - +7.9 (+8.4)
   * - block, func
     - +141.8 (+144.5)
     - +297.2 (+301.3)
     - +358.9 (+353.2)
     - +44.0 (+35.8)
     - +30.9 (+24.3)
     - +16.6 (+14.0)
   * - block, shift
     - +901.6 (+746.8)
     - +1113.4 (+1045.3)
     - +1203.7 (+1204.7)
     - +51.2 (+31.9)
     - +30.9 (+14.9)
     - +6.4 (+3.2)
   * - block, capture
     - +138.2 (+115.8)
     - +297.0 (+301.3)
     - +358.8 (+353.6)
     - +36.1 (+25.3)
     - +17.0 (+12.9)
     - +4.6 (+4.7)

The worst path of every figure that fell lies on a port, and the sign-off
summary lists each. The tile's worst setup at SS::

   Startpoint: wake_in_tag[47] (input port clocked by clk)
   Endpoint: wake_tag_q[47]$_DFF_P_
     1.1997 v wake_in_tag[47] (in)
     1.2442 v port_buffer6468/Y (BUFx4_ASAP7_75t_R)
     1.2871 v hold8508/Y (BUFx4_ASAP7_75t_R)
     1.3279 v hold8509/Y (BUFx4_ASAP7_75t_R)
     1.3584 v hold9597/Y (BUFx2_ASAP7_75t_R)
     0.0093   slack (MET)

Flat timing of the block with the routed tile netlists (``make
flat-timing``, six sessions, TNS 0):

.. list-table::
   :header-rows: 1

   * - Mode
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +45.4
     - +30.2
     - +328.3
     - +11.6
   * - shift
     - +498.4
     - +33.4
     - +1047.0
     - +8.1
   * - capture
     - +45.4
     - +27.6
     - +325.4
     - +4.4

Other figures
-------------

.. list-table::
   :header-rows: 1

   * - Figure
     - Tile
     - Block
   * - slew, worst at SS (limit 320 ps)
     - 259.9 ps
     - 269.4 ps
   * - clock slew at TT (limit 60 ps), skew
     - 43.7 ps, 16.5 ps
     - 46.9 ps, 24.0 ps
   * - router violations, opens, shorts
     - 0, 0 of 48,128 nets, 0
     - 0, 0 of 48,820 nets, 0
   * - DRC (windows the command drew)
     - 0 on 36 of 100
     - 0 on 241 of 1,204
   * - LVS
     - pass, 370 port labels
     - pass, 2,080 port labels
   * - static drop, VDD / VSS (limits 0.6% tile, 1.8% block)
     - 0.297% / 0.303%
     - 1.255% / 1.232% (estimate)
   * - power of the workload at TT
     - 9.90 mW
     - 144.4 mW (estimate)
   * - cells, synthesized / placed with spares / spares
     - 41,505 / 47,982 / 198
     - 27,388 / 46,929 / 484
   * - mutants, all / control (bars 85% / 70%)
     - 28 of 30 / 17 of 20
     - 24 of 30 (open) / 19 of 20
   * - line / branch coverage (bar 90%)
     - 100% / 100%
     - 97.9% / 96.0%
   * - bench runs on RTL, synthesized and routed netlists
     - 11 of 11 each
     - 12 of 12 each
   * - issue rate, sustained / power window
     - 7.899 / 8.000
     - 7.899 / 8.000

Own checks
----------

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make scan-sim``
     - 9 tile chains (10 s) and 85 block chains (183 s) pass shift, capture
       and shift, 46,535 scan flops with the spare flops; the block's unload
       after capture held 192 unknown bits
   * - ``make reset-sim``
     - RTL 86 checks and routed netlists 36 checks pass
   * - ``make flat-timing``
     - 6 of 6 sessions pass (table above)
   * - ``make shift-ir``
     - tile 0.054% / 0.057% (limit 0.75%), block 0.303% / 0.294% (limit
       2.25%), VDD / VSS
   * - ``make layout-check``
     - every floorplan, scan, layer and spare target passes at both levels,
       placed and routed; SLVT 1.4% of the placed tile and 0.8% of the placed
       top
   * - ``make mutant-proofs``
     - 6 of 6 cases as expected; 107 open
   * - ``make netlist-bench``
     - failed 1 of 12 runs (``mbist``) on the race table; 12 of 12 at
       d0138ea in 85 s
   * - ``make netlist-mbist``
     - failed 1 of 2 (``mbist``) on the same table; 2 of 2 at d0138ea in
       68 s

Release run, hand-off and self-test
-----------------------------------

After ``make signoff``, with the clone moved to commit d0138ea, the tile's
release bars ran on the same build with an output folder of its own::

   signoff run signoff/iq_tile.toml --release -j 8 --out build/release/iq_tile

It ended ``SIGNOFF PASS iq_tile: 27 passed; not applicable: lock, frozen,
macros, antenna, rebuilt, levels, faults`` in 35 minutes. Its ``record`` check
compared the run's figures with those that ``--record`` had written (28 items
pass).

The block's release run followed it, on its own output folder with 10
threads::

   signoff run signoff/baroque_iq.toml --release -j 10 --out build/release/baroque_iq

It ended ``SIGNOFF FAIL baroque_iq (not signed off): 29 passed; failed: mutants; not applicable: lock, frozen, antenna, faults`` in 51 minutes. The release bars refuse exactly
one item, the mutant score over all modules, which the ordinary run leaves
open on its pending rows (24 of 30 against 26). Every other check passed
under the release bars, ``levels`` (the tile's passing report) and
``record`` (29 items) among them.

``make handoff`` wrote every hand-off view of both levels from this build in
29 s. ``make selftest THREADS=4`` ran on the same build after the own checks
had written their scan dumps: 29 of 29 bad inputs caught and 9 good inputs
passed, in 474 s. Its new case moves input A of a spare NAND2 of the tile's
centre group from its tie net onto ``scan_en``, and the target check fails
with ``FAIL spare ties: ... spare_c01r1_nand2x1_0/A is not on a tie cell of
its group``.
