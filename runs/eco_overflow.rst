Error overflow ECO with spare cells
===================================

Release 2.1 adds ``ERROR_STATUS.OVERFLOW`` and reads 0x1B0A_0002 from
``ID``. It is made in the metal layers alone on release 2.0's routed block,
with nine of the spine's spare cells, and the tile is not touched. The RTL,
reference model and testbench changes are ``eco/error_overflow.patch``, which
``make eco-sources`` applies to a copy in ``build/eco/src/``, so ``make``
still builds release 2.0. The runs below were made on a build of release
2.0 laid out from the committed flow (``make tile-final top-final
THREADS=6``), with the ECO's scripts of commit d82636a unless a row says
otherwise.

Cause
-----

Software that services load-lane errors reads ``ERROR_STATUS``, which holds
only the first offence since the last clear. It could not tell whether later
offences were lost. The spare groups of release 2.0 were placed for a change
of this size.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``eco-synth``
     - Synthesizes the patched copy with the release's synthesis script. It
       is the golden netlist of the equivalence proof.
   * - ``eco-plan``
     - ``flow/eco/spare_plan.py`` first evaluates the planned gates over
       every value of their inputs and compares them with the intended
       logic at the new register and the three changed D pins. It then finds
       each net to tap in the released netlist by its full truth table over
       the registers and ports that feed it (17 core-domain leaves, 18 in the
       APB domain): 36 copies of the core reset, one net each for
       ``clear_command``, ``serve``, ``fresh_q`` (QN), the inverted select
       of ``ERROR_STATUS`` and the ``ID`` read term, two each for the
       inverted ``load_error`` and ``error_valid_q``.
   * - ``eco-route``
     - ``flow/eco/spare_eco.tcl`` on release 2.0's ``final.odb`` lists the
       free spares (every input on a tie net, a gate's output open), takes
       the nearest free spare of each kind to the registers that the cell
       serves, moves the inputs off the tie nets, gives each gate output a
       new net and moves the three register D pins onto them. The wires of
       the touched nets are destroyed and routed again (incremental global
       route, detailed route). The stage compares every cell's master, place
       and orientation with the release, fill included, and stops if any
       changed.
   * - ``eco-final``
     - GDS, views by corner, report and bump feed points, by the release's
       own scripts. No repair runs, since it would add or resize cells.

Spares used
-----------

.. list-table::
   :header-rows: 1
   :widths: 24 26 18 32

   * - Cell of the change
     - Spare
     - Group
     - From its anchor
   * - ``ID`` bit 1 (``OR3x1``)
     - ``spare_c05r1_or3x1_0``
     - c05r1
     - 10.7 um from ``prdata_q[1]``
   * - ``ID`` bit 0, inverter
     - ``spare_c05r1_invx1_2``
     - c05r1
     - 14.4 um from ``prdata_q[0]``
   * - ``ID`` bit 0 (``NOR2x1``)
     - ``spare_c05r1_nor2x1_1``
     - c05r1
     - 5.3 um
   * - ``OVERFLOW`` register (``SDFHx1``)
     - ``spare_c05r1_sdfhx1_1``
     - c05r1
     - 2.3 um from ``error_valid_q``
   * - no second error (``OR3x1``)
     - ``spare_c04r1_or3x1_0``
     - c04r1
     - 35.2 um
   * - hold low or reset (``AO21x1``)
     - ``spare_c04r1_ao21x1_0``
     - c04r1
     - 18.8 um
   * - next state (``NOR2x1``)
     - ``spare_c04r1_nor2x1_1``
     - c04r1
     - 17.8 um
   * - ``OVERFLOW`` selected (``NOR2x1``)
     - ``spare_c05r1_nor2x1_0``
     - c05r1
     - 5.6 um from ``ack_data_q[1]``
   * - read data bit 1 (``AO32x1``)
     - ``spare_c05r1_ao32x1_0``
     - c05r1
     - 6.2 um

Group c05r1 gave six cells and the flop, and has no ``NOR2x1``, ``OR3x1``,
``AO21x1`` or ``AO32x1`` left. c04r1 gave three. ``make eco-layout-check``
reports what is left in each group.

The first ECO run chose the cells of the overflow first. They took both
``NOR2x1`` of c05r1, and the ``ID`` bit 0 gate went to c06r1, 45.7 um from
``prdata_q[0]``. The path from ``apb_paddr`` through the inverter and that
gate then held 26.9 ps of setup at SS in capture, against 251.7 ps before,
and the sign-off's capture setup fell from +138.2 to +56.2 ps. The ``ID``
cells, whose paths start at APB inputs, now choose first, and the overflow
logic, which has more than 600 ps in the core domain, takes the next group.

Nets
----

24 nets were touched: 8 new gate outputs, 12 existing nets that gained or
lost a pin and the 4 tie nets of the two groups. Wire lengths from the
routed DEF, release 2.0 and release 2.1:

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - Net
     - Carries
     - Before (um)
     - After (um)
   * - ``_06692_``
     - ``load_error`` QN
     - 42.2
     - 73.3
   * - ``_06687_``
     - ``error_valid_q`` QN
     - 5.5
     - 47.2
   * - ``net10021``
     - core reset
     - 59.5
     - 75.3
   * - ``_25602_``
     - ``clear_command``
     - 2.2
     - 40.8
   * - ``spare_c05r1_sdfhx1_1_QN``
     - ``OVERFLOW`` QN, and its chain
     - 2.7
     - 43.6
   * - ``_25527_``
     - ``serve``
     - 14.4
     - 17.7
   * - ``_06684_``
     - ``fresh_q`` QN
     - 10.0
     - 13.9
   * - ``_25531_``
     - not ``ERROR_STATUS`` selected
     - 5.3
     - 5.0
   * - ``_25520_``
     - ``ID`` read term
     - 8.4
     - 25.1
   * - ``net27919``, ``_25503_``, ``_27508_``
     - old D of ``ack_data_q[1]``, ``prdata_q[1]``, ``prdata_q[0]``
     - 0.4, 1.3, 0.5
     - 5.9, 8.8, 13.4
   * - ``eco_overflow_next``
     - next state
     - new
     - 37.0
   * - ``eco_id_bit_0_next``, ``eco_id_bit_1_next``
     - ``prdata_q`` D
     - new
     - 12.1, 10.4
   * - the other four new nets
     -
     - new
     - 0.7 to 6.8

The router also moved 5 neighbouring nets, so 29 nets were rerouted in all
(27 in the first run).

Timing of the touched paths
---------------------------

``make eco-timing`` times every path through each touched net on both
blocks, each mode in a session of its own, on wires extracted in the session.
The worst paths, setup and hold in ps at the flow's slow and fast corners
(before, after):

.. list-table::
   :header-rows: 1
   :widths: 30 14 14 14 14 14

   * - Net
     - Mode
     - Setup SS
     - Setup FF
     - Hold SS
     - Hold FF
   * - ``_27508_`` (``ID`` bit 0)
     - capture
     - 251.7, 182.1
     - 490.0, 459.0
     - 77.1, 130.8
     - 24.6, 51.0
   * - ``_25520_`` (``ID`` read term)
     - capture
     - 332.0, 265.6
     - 534.0, 505.6
     - 73.3, 85.5
     - 25.0, 30.5
   * - ``_25527_`` (``serve``)
     - func
     - 228.5, 143.7
     - 723.5, 690.1
     - 185.6, 189.5
     - 80.8, 82.7
   * - ``eco_ack_data_1_next``
     - func
     - new, 265.7
     - new, 742.3
     - new, 157.2
     - new, 65.8
   * - ``spare_c05r1_sdfhx1_1_QN``
     - func
     - 1061.6, 853.6
     - 1139.2, 1045.5
     - 88.3, 172.7
     - 32.3, 65.8

Every path through a touched net meets setup and hold in every mode at both
corners, and the worst slack of each mode and corner is unchanged (func and
capture +131.8 ps, shift +893.4 ps of setup at SS; hold +17.4, +6.6 and
+8.8 ps at FF). The worst new path, +143.7 ps at SS, runs from ``serve``
through ``clear_command`` and the 40.8 um net to the next-state gate in
c04r1 into ``OVERFLOW``, and it sets the after-figure of the core reset and
``clear_command`` nets too. The full table is
``build/eco/timing/summary.txt``.

Sign-off of the ECO
-------------------

``signoff run signoff/baroque_iq_eco.toml`` on this build (``build/signoff/
eco_full``):

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  equiv        6 of 6 items passed
   PASS  rtl          6 of 6 items passed
   PASS  slack        54 of 54 items passed
   PASS  lvs          7 of 7 items passed
   OPEN  mutants      1 of 2 items passed

.. list-table::
   :header-rows: 1
   :widths: 40 20 20 20

   * - ``[frozen]`` figure
     - Target
     - First run
     - This run
   * - cells added, removed, resized, moved
     - 0
     - 0, 0, 0, 0
     - 0, 0, 0, 0
   * - nets rerouted
     - at most 33
     - 27
     - 29

The targets were written into the specification after one trial of the ECO
script on this build, which gave 27 rerouted nets; they were derived from
the plan's nets and not from that figure.

Equivalence
-----------

Proved straight against the patched RTL, the ECO's netlist stayed undecided
twice: the checker found no relation between the registers, with the spare
flop named after its register and with the unused spare flops tied off. The
same netlist against the synthesis of the patched RTL is proved, and that
synthesis is proved against the patched RTL, so ``make equiv-eco`` runs
both. ``make equiv-eco-fault`` leaves the rewire of ``prdata_q[1]`` out and
is not equivalent, as it must be.

Own checks on the ECO's block
-----------------------------

.. code-block:: text

   scan: 85 passed, 0 failed
   reset: 2 views passed (86 RTL checks, 36 netlist checks)
   flat: 6 passed, 0 failed
   shift_ir: 4 passed, 0 failed
   PASS spare use: 9 of 9 listed spares in use in 2 of 22 groups, each with its listed master and place, rewired and dont_touch; no other spare touched
   netlist: bench: 12 passed, 0 failed, in 40 s
   netlist: mbist: 2 passed, 0 failed, in 15 s
   timing: every path through a touched net meets setup and hold in every mode at both corners
   selftest: 32 of 32 bad inputs caught, 10 good inputs passed, 0 failed, in 300 s

``make handoff`` wrote the ECO'd block's GDS, LEF, Liberty at SS, TT and FF,
netlist, SPEF by corner and SDC for func, shift and capture into
``build/handoff/baroque_iq_eco/``.

Testbench
---------

The bench checks ``OVERFLOW`` and ``ID`` exactly in the runs ``apb``,
``reset_core``, ``reset_apb`` and both ``random`` seeds, and the reference
model compares every ``ERROR_STATUS`` read. Each new check was seen to fail
on a fault planted in a scratch copy of the RTL:

.. list-table::
   :header-rows: 1
   :widths: 44 56

   * - Fault
     - Runs that fail
   * - a clear leaves ``OVERFLOW`` set
     - ``apb``, ``reset_core``, ``reset_apb``, ``random``
   * - the first error sets ``OVERFLOW``
     - ``apb``, ``random``
   * - the APB reset clears ``OVERFLOW``
     - ``reset_apb``
   * - an error beats a clear at the same edge
     - ``apb``
   * - a clear beats an error at the same edge
     - ``apb``
   * - ``OVERFLOW`` set one edge late
     - ``apb``
   * - ``OVERFLOW`` on bit 2
     - ``apb``, ``reset_core``, ``reset_apb``, ``random``
   * - the core reset leaves ``OVERFLOW`` set
     - ``reset_core``
   * - the second error overwrites ``TILE`` and ``LANE``
     - ``apb``, ``reset_core``, ``reset_apb``, ``random``
   * - a transfer answered with an error during a core reset still raises
       its request
     - ``reset_core``
   * - release 2.0's RTL (``ID`` 0x1B0A_0001, no ``OVERFLOW``)
     - ``apb``, ``reset_core``, ``reset_apb``, ``random``

The sign-off command's bench build splits the bench into functions, and a
joined fork in the ``random`` run then failed to compile. The poll of
``ERROR_STATUS`` beside the traffic is now started without a join.

Weaknesses of the bench, listed by its authors: the rule that places an
access on exactly one ``clk`` edge assumes the two-flop synchronisers and
the clock periods of the specification. The random runs caught none of the
three same-edge faults; only the directed sweep of ``apb`` does. The guard
against an access that crosses a core reset and the window check of an open
outcome never fired on a fault. An ``ERROR_STATUS`` clear left waiting
through a core reset was not produced. In the simulator both ``random``
seeds give the same traffic.

Clean run
---------

``make signoff THREADS=6 SIGNOFF_ARGS=--record`` on a fresh clone of commit
d82636a in the project's folder, with ``build/`` a link to an empty folder
and an empty ``HOME``, ended with exit status 2 after 91 minutes:

.. code-block:: text

   SIGNOFF PASS iq_tile: 27 passed; not applicable: frozen, macros, antenna, rebuilt, levels, faults, record
   SIGNOFF OPEN baroque_iq (not signed off): 29 passed; open: mutants; not applicable: frozen, antenna, faults, record
   SIGNOFF FAIL baroque_iq_eco (not signed off): 2 passed; failed: design, bench, coverage, mutants, gatesim, size, equiv, ...
   make[1]: *** [flow/eco/eco.mk:121: signoff-eco] Error 1

The ECO's sign-off found no ``build/eco/src/design.json``: ``make eco-final``
laid out the ECO but did not build the patched copy or its synthesis, which
only ``equiv-eco`` made, after the sign-off. Every other step passed, the
ECO's own checks included (scan 85 chains, reset 86 and 36, flat 6 of 6,
shift drop 4 of 4, spare use 9 of 9, netlist bench 12 of 12 in 56 s,
netlist MBIST 2 of 2, touched paths all met, ``equiv-eco`` both proofs,
``equiv-eco-fault`` not equivalent). Its ECO layout is the same as that of
the runs above (the DEF differs in no line but its header). Commit a6e26d9
makes ``eco-final`` build the patched copy and its synthesis, and
``make signoff-eco SIGNOFF_ARGS=--record`` then ran on the same build:

.. code-block:: text

   PASS  frozen       5 of 5 items passed
   PASS  goals        8 of 8 items passed
   PASS  levels       1 of 1 items passed
   OPEN  mutants      1 of 2 items passed
   N/A   record       27 figures were written to runs/signoff.csv, not compared
   SIGNOFF OPEN baroque_iq_eco (not signed off): 30 passed; open: mutants; not applicable: antenna, faults, record

It took 47 minutes and wrote the ECO's figures into ``runs/signoff.csv``
(setup 138.4 ps and hold 4.5 ps worst, 144.4 mW, 29 rerouted nets). A whole
clean ``make signoff THREADS=6 SIGNOFF_ARGS=--record`` of commit f4d555b
(a6e26d9 with records only) then ran on a fresh clone with ``build/`` and
``HOME`` empty and ended with exit status 0 after 131 minutes: tile
``SIGNOFF PASS`` (27 passed), release 2.0's block and the ECO ``SIGNOFF OPEN``
on the mutant score alone (29 and 30 passed), and every own check of both
passed, the ECO's equivalence proofs, fault proof and touched-path timing
among them. It is release 2.1's record.

The release bars of release 2.0's block (``signoff run signoff/baroque_iq.toml
--release``), which release 2.0's record had not repeated on its own build,
ran on this build: ``SIGNOFF FAIL`` on the mutant score alone, 30 checks
passing, ``lock`` and ``record`` (29 of 29 figures) among them. The ECO's
release bars (``signoff run signoff/baroque_iq_eco.toml --release``) on the
same build also end ``SIGNOFF FAIL`` on the mutant score alone, with 31
checks passing, ``record`` (29 of 29), ``frozen``, ``goals`` and ``levels``
among them.

Not run or open
---------------

* ``make mutant-proofs`` was not run on the patched RTL. The patch touches
  ``iq_apb_regs`` alone; the proof of survivor 9 joins the released spine.
* The mutant score of the ECO's configuration is the block's, 24 of 30 with
  the same six survivors, open in ``signoff/pending``.
* The tile's func setup at SS of +9.3 ps on ``wake_in_tag[47]`` is release
  2.0's and is not touched.
