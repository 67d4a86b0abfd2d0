Baroque-IQ sign-off summary
===========================

Baroque-IQ is signed off at two levels. The issue tile ``iq_tile`` is
hardened once and signed off alone, and the block ``baroque_iq`` is signed
off with eight instances of the tile's views, eight payload SRAMs and its own
spine logic. A level is signed off only when its whole run of the sign-off
command ends with ``SIGNOFF PASS``. In release 2.2 the tile is signed off.
The block is not: its run ends with ``SIGNOFF OPEN``, on the mutant score
alone.

Release 2.2 is a new base. Its RTL holds release 2.1's function, mends the
tile's move check under a cut bypass and its replay order behind wrapped
ages (the span hold), and its shift constraints time the APB domain's chain
on its own phase. Both levels were laid out again in the same outlines.
Every figure below comes from one ``make signoff THREADS=6
SIGNOFF_ARGS=--record`` on a clean clone of commit cd449ae with an empty
build folder and an empty ``HOME``, which laid out both levels, ran the
whole sign-off command at each and then the project's own checks, and ended
with exit status 0 (run record *Release 2.2: tile select faults and the APB
chain's shift budget*). A clean run of 60a16c9, whose design and flow are the
same and whose testbench lacks two tests, gave the same layouts and figures.
A figure marked *estimate* rests on the payload SRAM's typical-only view,
which the constraints derate by 10% each way and which counts each SRAM at
its Liberty power plus 1.5 mW. Figures in parentheses are release 2.0's
(run record *Release 2.0 sign-off from a clean checkout*).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Tile
     - Block
   * - verdict
     - ``SIGNOFF PASS``, 27 checks pass
     - ``SIGNOFF OPEN``, 29 checks pass, ``mutants`` open
   * - open items
     - none
     - mutant score over all modules, 24 of 30 against 26
   * - not applicable
     - frozen, macros, antenna, rebuilt, levels, faults, record
     - frozen, antenna, faults, record
   * - release run (``signoff run --release``) on the same build
     - ``SIGNOFF PASS``, 28 checks pass, ``lock`` and ``record`` among them
     - ``SIGNOFF FAIL``, 30 checks pass, ``lock`` and ``record`` among them,
       ``mutants`` refused

``record`` did not apply because the run wrote its figures into
``runs/signoff.csv``.

Timing
------

Timing is taken on the extracted routed database at SS (0.63 V, 100 C), TT
and FF (0.77 V, 0 C), with 40 ps of setup and 10 ps of hold uncertainty and
5% derates. The block's run times the tiles through their Liberty views,
each written in a session of its own corner. Every endpoint meets its check
in every mode and corner at both levels, so every TNS is 0. Figures are the
sign-off command's worst slack in ps, output paths included, release 2.2
first and release 2.0 in parentheses.

.. list-table::
   :header-rows: 1
   :widths: 16 14 14 14 14 14 14

   * - WNS (ps)
     - Tile SS
     - Tile TT
     - Tile FF
     - Block SS
     - Block TT
     - Block FF
   * - setup, func
     - +11.4 (+9.3)
     - +80.1 (+80.4)
     - +108.2 (+113.5)
     - +85.8 (+141.8)
     - +262.4 (+297.2)
     - +306.9 (+358.9)
   * - setup, shift
     - +438.4 (+508.0)
     - +613.6 (+625.1)
     - +699.1 (+694.2)
     - +990.5 (+901.6)
     - +1190.8 (+1113.4)
     - +1204.7 (+1203.7)
   * - setup, capture
     - +11.4 (+9.3)
     - +80.1 (+80.4)
     - +108.2 (+113.5)
     - +85.5 (+138.2)
     - +264.3 (+297.0)
     - +308.5 (+358.8)
   * - hold, func
     - +27.8 (+26.4)
     - +18.1 (+16.5)
     - +8.6 (+7.9)
     - +25.0 (+44.0)
     - +16.7 (+30.9)
     - +9.2 (+16.6)
   * - hold, shift
     - +27.8 (+26.4)
     - +18.1 (+16.5)
     - +8.6 (+7.9)
     - +32.6 (+51.2)
     - +19.2 (+30.9)
     - +10.3 (+6.4)
   * - hold, capture
     - +27.8 (+26.4)
     - +18.1 (+16.5)
     - +8.6 (+7.9)
     - +24.7 (+36.1)
     - +14.8 (+17.0)
     - +7.6 (+4.6)

No worst path of the block runs through a payload SRAM. The paths that do
have at least the slack above, and their slack at SS and FF is an
*estimate*, because the SRAM's view is typical only.

The worst paths of release 2.2 are these:

* Tile, setup in func and capture: input ports into their first register,
  ``miss_tag[12]`` into ``miss_tag_q[12]`` at SS and TT and ``fill_tag[5]``
  into ``fill_tag_q[5]`` at FF. The port budgets set these paths against the
  mean clock arrival of the tile's port registers (178.7 ps at SS).
* Tile, setup in shift: ``scan_en`` into the SE pin of
  ``u_scoreboard.bin_q[3][36]``, through the scan enable tree, 70 ps less
  than in release 2.0 and still over 400 ps.
* Tile, hold: ``u_scoreboard.ready_q[218]`` into the scan input of
  ``bin_q[0][218]`` at SS and TT, and ``wake_in_tag[46]`` into
  ``wake_tag_q[46]`` at FF.
* Block, setup in func and capture at SS: ``scan_in[0]`` into
  ``u_tile0/scan_in[0]``, the scan input's budget into a tile, which was
  also release 1.0's worst. At TT and FF the worst is the output
  ``scan_out[0]`` from ``u_tile0``.
* Block, hold in func and capture: ``disp_valid[6]`` into
  ``u_dispatch.pending_q[22]`` at SS and TT, and ``disp_payload[445]`` into
  the dispatch group register at FF, where release 2.0 had 16.6 ps. The
  dispatch ports are budgeted against the mean arrival of the block's clock,
  411 ps at SS, 28 ps later than in release 2.0.
* Block, hold in shift: the scan inputs into the tiles (``scan_in[58]``
  into ``u_tile6`` at SS and TT, ``scan_in[34]`` into ``u_tile3`` at FF),
  repaired on the extracted wires by the block's shift hold stage.

Flat timing
~~~~~~~~~~~

Flat timing reads the routed block netlist with the routed tile netlist in
all eight places and each level's own parasitics (``make flat-timing``).
All six sessions pass with a TNS of 0. It was not run at TT.

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - WNS (ps)
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +75.1 (+45.4)
     - +12.3 (+30.2)
     - +263.1 (+328.3)
     - +9.1 (+11.6)
   * - shift
     - +461.8 (+498.4)
     - +17.7 (+33.4)
     - +1063.9 (+1047.0)
     - +5.7 (+8.1)
   * - capture
     - +75.1 (+45.4)
     - +11.7 (+27.6)
     - +262.1 (+325.4)
     - +9.8 (+4.4)

The worst hold in flat timing is the phase ring of the scan clock
(``u_phase_gen.ring_q[0]`` into ``ring_q[1]``) in shift at FF, and
``disp_valid[6]`` into ``u_dispatch.pending_q[22]`` in func and capture.

Static drop
-----------

The specification (Power grid and IR drop) allows 3% per rail at 1.25 times
the workload's power, 0.75% inside the tile and 2.25% from the bumps to the
tile pins and spine cells. At the workload's own power these are 0.6% and
1.8%, and in shift, at its own power, 0.75% and 2.25%. The drops add across
the levels, so the sums below are set against 3%. Sign-off takes the drop at
TT against 0.7 V with the power of the workload run (``ir`` check), and the
shift drop is taken at SS against 0.63 V with the activity of the scan shift
simulation (``make shift-ir``).

.. list-table::
   :header-rows: 1
   :widths: 16 28 22 34

   * - Rail and level
     - At the workload's power
     - At 1.25 times that power
     - Shift, at its own power
   * - VDD, tile
     - 0.241%, 1.69 mV
     - 0.301%
     - 0.043%, 0.27 mV
   * - VSS, tile
     - 0.247%, 1.73 mV
     - 0.309%
     - 0.043%, 0.27 mV
   * - VDD, block
     - 1.253%, 8.77 mV at ``u_ram4`` (*estimate*)
     - 1.566% (*estimate*)
     - 0.303%, 1.91 mV at ``u_ram4`` (*estimate*)
   * - VSS, block
     - 1.227%, 8.59 mV at ``u_ram4`` (*estimate*)
     - 1.533% (*estimate*)
     - 0.295%, 1.86 mV at ``u_ram0`` (*estimate*)
   * - VDD, sum
     - 1.494%
     - 1.867% of 3%
     - 0.346% of 3%
   * - VSS, sum
     - 1.474%
     - 1.843% of 3%
     - 0.338% of 3%

The shift drop counts each tile at the tile's own shift power of 2.44 mW.
Release 2.0 read 1.939% and 1.919% at 1.25 times the workload's power.

The block's worst drop lies at the SRAM supply pins, so it rests on the
SRAM's stated power. The shift drop counts each SRAM at 1.5 mW, although the
SRAMs do not switch in shift. The sums add the worst point of each level,
which need not lie under one another.

Electrical
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Tile
     - Block
   * - data slew, worst at SS, TT, FF (limit 320 ps)
     - 281.4, 221.1, 220.0 ps, 0 pins over
     - 275.9, 251.7, 243.4 ps, 0 pins over
   * - capacitance, worst at SS, TT, FF (limit 23.04 fF)
     - 8.64, 8.68, 8.75 fF
     - 12.05, 12.08, 12.12 fF
   * - fanout
     - not checked, because neither Liberty nor the constraints limit it
     - not checked, for the same reason
   * - clock slew at TT (limit 60 ps)
     - 42.7 ps
     - 41.7 ps
   * - clock latency at SS, skew
     - 178.7 ps, 15.5 ps
     - 431.6 ps, 26.9 ps

The slew and capacitance figures are the same in all three modes.

Physical checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Tile
     - Block
   * - router violations, opens, shorts
     - 0, 0 of 47,041 nets, 0
     - 0, 0 of 47,628 nets, 0
   * - DRC
     - 0 violations on 36 of 100 windows
     - 0 violations on 241 of 1,204 windows
   * - LVS
     - pass, 0 opens, 0 shorts, 370 port labels
     - pass, 0 opens, 0 shorts, 2,080 port labels
   * - antenna
     - 0 nets in the router's check
     - 0 nets in the router's check

The DRC deck runs on the windows that the sign-off command draws, and does
not judge the markers of the rules that stock blocks break too. The kit has
no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins and
extracts no device. The block's LVS takes the SRAMs as their LEF pins. The
kit has no antenna rules, so the sign-off command's antenna check does not
apply, and only the router's own check was run.

Implementation
--------------

.. list-table::
   :header-rows: 1
   :widths: 28 36 36

   * - Figure
     - Tile
     - Block
   * - die
     - 98.496 x 98.550 um
     - 424.224 x 277.020 um
   * - cells, synthesized
     - 40,818
     - 27,313 spine cells, 8 tiles and 8 SRAMs
   * - cells, placed (taps, fill and decaps aside)
     - 46,832, of which 198 spares
     - 45,737 spine cells, of which 484 spares
   * - spare groups
     - 9 on a 3 x 3 grid of 31.97 x 31.95 um, every cell within 16.2 um
     - 22 on an 11 x 2 grid of 38.37 x 37.80 um, every cell within 21.8 um
   * - SLVT share after placement and after routing (limit 25%)
     - 1.4%, 1.8%
     - 0.6%, 0.9%
   * - utilization
     - 61.46% of the core from the netlist after the scan swap, 61.71% with
       the spares
     - the spine's rows hold the top's own cells, the tiles and SRAMs
       outside them
   * - channel width (limit 10 um)
     -
     - 8.64 um
   * - scan chains, longest (limit 600 flops)
     - 9 chains of 553 flops
     - 85 chains (72 through the tiles, 12 spine, 1 APB), 559 flops
   * - scan shift, capture and shift on the routed netlists
     - 9 chains pass
     - 85 chains pass, 46,568 scan flops

The SLVT share and utilization come from ``make layout-check`` on the placed
databases of the same run, and the spare figures from the same check on the
placed and routed ones. The spare cells count among the placed cells, and
the size rows against the estimates count the design's cells alone.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Tile
     - Block
   * - mutants over all modules (bar 85%)
     - 29 of 30, 97%
     - 24 of 30, 80%, open
   * - mutants in control logic (bar 70%)
     - 18 of 20, 90%
     - 19 of 20, 95%
   * - line coverage (bar 90%)
     - 100%, 296 of 296
     - 97.9%, 746 of 762
   * - branch coverage (bar 90%)
     - 100%, 86 of 86
     - 96.1%, 245 of 255
   * - bench runs on the RTL, the synthesized and the routed netlists
     - 11 of 11 on each
     - 12 of 12 on each
   * - bench runs on the routed block with routed tiles (``make netlist-bench``)
     -
     - 12 of 12
   * - equivalence of the routed netlist with the RTL
     - 4,975 of 4,975 registers proved
     - 6,748 of 6,748 registers and 3,400 macro inputs proved
   * - sustained issue rate (goal 7.0)
     - 7.899 a cycle
     - 7.899 a cycle
   * - dispatch to issue, head loop, cross-tile wakeup
     - 8, 1, 4 cycles
     - 8, 1, 4 cycles

Both levels are tested through the block's testbench. Over all modules,
six of the block's mutants survive, the same six as in releases 1.0 and
2.0. Mutants 0, 9 and 21 are proved unable to change an output by ``make
mutant-proofs`` on the release 2.2 RTL, which the sign-off command's prover
left undecided, and 7, 29 and 16 rest on reading (run record *First mutant
runs*, sections Fourth and Fifth mutant run). In the block's control draw,
98 is proved. The tile's survivor 29 is the bypass term of the replay head's
third source, which no legal traffic reaches. Its control survivors 102 and
108 change no block output, and no tile-level bench exists to catch them
(run record *Release 2.2: tile select faults and the APB chain's shift
budget*).

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Block
   * - power of the workload run at TT
     - 9.89 mW
     - 144.1 mW (*estimate*)
   * - power in shift
     - 2.44 mW
     - 36.0 mW (*estimate*)

The block's run counts each tile at the power of the tile's own run and each
SRAM at its Liberty power plus 1.5 mW. The activity comes from a run without
cell delays, so glitch power is left out at both levels.

Releases
--------

.. list-table::
   :header-rows: 1
   :widths: 12 28 60

   * - Release
     - Built by
     - Sign-off
   * - 1.0
     - ``make signoff`` at commit e45d405, run twice from a clean clone
     - tile ``SIGNOFF PASS``; block ``SIGNOFF OPEN`` on the mutant score,
       its release run refused on that score alone
   * - 1.1
     - ``make signoff`` at commit b6e93f4, whose ECO stages start from
       release 1.0's routed block; never run from an empty build folder
     - the ECO's configuration ``baroque_iq_eco`` ended ``SIGNOFF OPEN`` on
       the mutant score (24 of 30), 31 checks passing, with 37.6 ps of setup
       at SS in capture on ``apb_pwrite`` into ``command_data_q`` and
       124.5 ps in func on ``disp_valid`` into the gap count (run record
       *Dispatch throttle ECO*)
   * - 2.0
     - ``make signoff`` at commit 9b1d988 (the design of d0138ea), from a
       clean clone
     - tile ``SIGNOFF PASS`` (27 checks); block ``SIGNOFF OPEN`` on the mutant
       score (24 of 30, the same six survivors), 29 checks passing
   * - 2.1
     - ``make signoff`` at commit f4d555b from a clean clone, which builds
       release 2.0 and then the ECO on its routed block
     - ``baroque_iq_eco`` ``SIGNOFF OPEN`` on the mutant score (24 of 30, the
       same six survivors), 30 checks passing, ``[frozen]`` within its
       targets; tile ``SIGNOFF PASS`` (run record *Error overflow ECO with
       spare cells*)
   * - 2.2
     - ``make signoff`` at commit cd449ae from a clean clone
     - tile ``SIGNOFF PASS`` (27 checks); block ``SIGNOFF OPEN`` on the mutant
       score (24 of 30, the same six survivors), 29 checks passing

Release 2.1 is release 2.0 with ``ERROR_STATUS.OVERFLOW`` and ``ID``
0x1B0A_0002 made as a metal-only ECO with nine spine spares: 0 cells added,
removed, resized or moved and 29 nets rerouted. Release 2.2 holds the same
function in its RTL and uses no spare cell. The ECO's scripts and patch stay
in the tree and run at commit f4d555b.

Status
------

Closed:

* The specification, interface, integration notes, review table and this
  summary. The outlines are constants of the layout settings and are those
  of release 1.0.
* The RTL of both levels at full size, release 2.2: the dispatch throttle,
  ``ERROR_STATUS.OVERFLOW`` and ``ID``, the tile's move check under a cut
  bypass and the span hold.
* Spare cell groups in both levels, held to their grid, content, ties and
  ``dont_touch`` by ``make layout-check``.
* Both levels of release 2.2 laid out to GDS and views by ``make``, and its
  clean ``make signoff`` of commit cd449ae: tile ``SIGNOFF PASS``, block
  ``SIGNOFF OPEN`` on the mutant score alone, every own check passing (scan
  9 and 85 chains, reset on the RTL and the netlists, flat timing 6 of 6,
  shift drop 4 of 4, layout targets, mutant proofs 6 of 6, netlist bench 12
  of 12, netlist MBIST 2 of 2).
* ``make handoff`` writes the GDS, LEF, Liberty by corner, netlist, SPEF and
  SDC by mode of the tile and of release 2.2's block (run on the clean build
  of cd449ae).
* ``make selftest`` of commit 539fbf4 on the same build: 29 of 29 bad inputs
  caught and 9 good inputs passing, in 303 s. The four cases of release
  2.1's ECO run only with ``--eco`` where that ECO is built.
* ``make ci`` on a clean clone of 539fbf4 with an empty ``HOME``: passed in
  11 min 50 s.
* Proofs that mutants 0, 9, 21 and 98 of the block cannot change an output
  on the release 2.2 RTL (``make mutant-proofs``).

Open:

* The block's mutant score, 24 of 30 against 26. The sign-off command's
  prover (1.6d) left 0, 9 and 21 undecided, which the project's proofs
  settle (a row that starts with 'tool:'). 7 and 29 need more slots than a
  tile can hold, and 16 needs the scan clock in shift, both by reading. No
  bench run that passes on the RTL and the final netlist can catch any of
  the six, so the bar cannot be met on this draw.
* The tile's control survivors 102 and 108, which no block-level test can
  catch, and its survivor 29, which no legal traffic reaches.
* The bench's latency-bound check does not model the span hold. It exempts
  an op while an older op of its tile is still open or waits to replay, but
  it checks an op dispatched while its tile owes credits from a hold as
  though the tile were free, which is stricter than the specification's
  reading (Verification). The directed test ``span_hold_head`` checks the
  hold's start, end and credits exactly.
* The bench weaknesses listed in the run records *Release 2.0 layout*
  (throttle) and *Error overflow ECO with spare cells* (``OVERFLOW``).
* The tile is 1.6 times its size estimate at the smallest legal depth, and
  the spine 1.5 times its own. Neither is padded or cut.
* Release 1.1 was never built by one clean ``make signoff`` from an empty
  build folder.
