Baroque-IQ sign-off summary
===========================

Baroque-IQ is signed off at two levels. The issue tile ``iq_tile`` is
hardened once and signed off alone, and the block ``baroque_iq`` is signed
off with eight instances of the tile's views, eight payload SRAMs and its own
spine logic. A level is signed off only when its whole run of the sign-off
command ends with ``SIGNOFF PASS``. In release 2.0 the tile is signed off.
The block is not: its run ends with ``SIGNOFF OPEN``, on the mutant score
alone. Release 2.1 is release 2.0 with a metal-only ECO of the block, whose
own configuration ``baroque_iq_eco`` is summarized in the section *Release
2.1*. The tables below hold release 2.0's figures unless they say otherwise.

Release 2.0 is the design and flow of commit d0138ea. It carries the
dispatch throttle in its RTL, frozen at commit 121c7ab, and spare cell groups
in both levels. Every figure below comes from one ``make signoff`` on a clean
clone of commit 9b1d988 with an empty build folder and an empty ``HOME``,
whose record is the run record *Release 2.0 sign-off from a clean checkout*.
Commit 9b1d988 holds the design, flow and testbench of d0138ea and adds only
documents and run records. That run laid out both levels, ran the whole
sign-off command at each and then the project's own checks, and make ended
with exit status 0. An earlier clean run of f267e26 gave the same figures. A figure
marked *estimate* rests on the payload SRAM's typical-only view, which the
constraints derate by 10% each way and which counts each SRAM at its Liberty
power plus 1.5 mW. The figures of release 1.0 are those
of its clean run (run record *Sign-off from a clean checkout*).

Verdicts
--------

.. list-table::
   :header-rows: 1
   :widths: 20 40 40

   * - Figure
     - Tile
     - Block
   * - verdict
     - ``SIGNOFF PASS``, 26 checks pass
     - ``SIGNOFF OPEN``, 28 checks pass, ``mutants`` open
   * - open items
     - none
     - mutant score over all modules, 24 of 30 against 26
   * - not applicable
     - lock, frozen, macros, antenna, rebuilt, levels, faults, record
     - lock, frozen, antenna, faults, record
   * - release run (``signoff run --release``) on the same build
     - ``SIGNOFF PASS``, 27 checks pass
     - ``SIGNOFF FAIL``, 29 checks pass, ``mutants`` refused

``lock`` did not apply because the clean clone lay outside the project's
folder, where the locked limits are kept; ``signoff lock`` in the working
checkout passes (``LOCK PASS``). ``record`` did not apply because the run
wrote its figures into ``runs/signoff.csv``.

Timing
------

Timing is taken on the extracted routed database at SS (0.63 V, 100 C), TT
and FF (0.77 V, 0 C), with 40 ps of setup and 10 ps of hold uncertainty and
5% derates. The block's run times the tiles through their Liberty views.
Every endpoint meets its check in every mode and corner at both levels, so
every TNS is 0. Figures are worst slack in ps, release 2.0 first and release
1.0 in parentheses.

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
     - +9.3 (+26.8)
     - +80.4 (+87.2)
     - +113.5 (+117.7)
     - +141.8 (+144.5)
     - +297.2 (+301.3)
     - +358.9 (+353.2)
   * - setup, shift
     - +508.0 (+491.9)
     - +625.1 (+622.3)
     - +694.2 (+696.5)
     - +901.6 (+746.8)
     - +1113.4 (+1045.3)
     - +1203.7 (+1204.7)
   * - setup, capture
     - +9.3 (+26.8)
     - +80.4 (+87.2)
     - +113.5 (+117.7)
     - +138.2 (+115.8)
     - +297.0 (+301.3)
     - +358.8 (+353.6)
   * - hold, func
     - +26.4 (+33.0)
     - +16.5 (+19.4)
     - +7.9 (+8.4)
     - +44.0 (+35.8)
     - +30.9 (+24.3)
     - +16.6 (+14.0)
   * - hold, shift
     - +26.4 (+33.0)
     - +16.5 (+19.4)
     - +7.9 (+8.4)
     - +51.2 (+31.9)
     - +30.9 (+14.9)
     - +6.4 (+3.2)
   * - hold, capture
     - +26.4 (+33.0)
     - +16.5 (+19.4)
     - +7.9 (+8.4)
     - +36.1 (+25.3)
     - +17.0 (+12.9)
     - +4.6 (+4.7)

No worst path of the block runs through a payload SRAM. The paths that do
have at least the slack above, and their slack at SS and FF is an
*estimate*, because the SRAM's view is typical only.

Where release 2.0 holds less margin than release 1.0, the worst path is one
of these:

* Tile, setup in func and capture (-17.5, -6.8 and -4.2 ps at SS, TT and
  FF) and hold in every mode (-6.6, -2.9 and -0.5 ps). Every worst path is
  an input port into its first register, at SS ``wake_in_tag[47]`` into
  ``wake_tag_q[47]`` for setup and ``in_src_tag[19]`` into
  ``in_src_tag_q[19]`` for hold, at FF ``wake_in_tag[61]`` into
  ``wake_tag_q[61]`` for hold. The port budgets set these paths against the
  mean clock arrival of the tile's port registers, and hold repair puts
  buffers on them for the hold budget, which then take from the setup
  window. On ``wake_in_tag[47]`` the port buffer and three hold buffers take
  158 ps, and the capturing register's clock arrives 26.6 ps before the
  reference mean at SS. The same class of path was worst in release 1.0
  (``in_dst_tag[2]``, with four hold buffers). About 10 ps of the setup at
  SS is the spread of the flow itself, since an earlier tile of the same
  flow gave +20.1 ps (run record *Release 2.0 layout*).
* Tile, setup in shift at FF (-2.3 ps): ``scan_en`` into the SE pin of
  ``g_window[1].u_window.ring[6][15]``, through the tile's scan enable tree.
* Block, setup in func at SS (-2.7 ps): ``scan_in[37]`` into
  ``u_tile4/scan_in[1]``, the scan input's budget into a tile, which release
  1.0 also had as its worst (``scan_in[11]``).
* Block, setup in func and capture at TT (-4.1 and -4.3 ps): the worst is
  now ``lp_miss_tag[13]`` into ``u_issue_east.lp_miss_tag_q[13]``, a load
  pipe input into its east register, where release 1.0's was the scan
  output of ``u_tile4``.
* Block, setup in shift at FF (-1.0 ps): ``rst_n`` into the first stage of
  ``u_reset_sync_core``, against ``presetn`` into ``u_reset_sync_apb`` in
  release 1.0.
* Block, hold in capture at FF (-0.1 ps): ``apb_pstrb[0]`` into
  ``u_apb_regs.command_strobe_q``, a register that the throttle added to the
  APB command, against ``scan_in[81]`` into the APB domain's chain in
  release 1.0.

Release 1.1 had lost 78 ps of setup at SS in capture on the path from
``apb_pwrite`` into ``command_data_q`` and 20 ps in func on the path from
``disp_valid`` into the gap count. With the throttle synthesized and placed
with the rest, a timing query on the sign-off run's extracted wires and
constraints gave +194.7 ps for ``apb_pwrite`` into ``command_data_q[0]`` in
capture and +257.7 ps for ``disp_valid`` into ``gap_count_q[1]`` in func, at
SS. Neither is a worst path of its mode.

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
     - +45.4 (+30.8)
     - +30.2 (+31.8)
     - +328.3 (+330.3)
     - +11.6 (+11.7)
   * - shift
     - +498.4 (+178.5)
     - +33.4 (+20.6)
     - +1047.0 (+918.3)
     - +8.1 (+3.0)
   * - capture
     - +45.4 (+30.8)
     - +27.6 (+20.4)
     - +325.4 (+329.7)
     - +4.4 (+6.3)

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
     - 0.297%, 2.08 mV
     - 0.371%
     - 0.054%, 0.34 mV
   * - VSS, tile
     - 0.303%, 2.12 mV
     - 0.379%
     - 0.057%, 0.36 mV
   * - VDD, block
     - 1.255%, 8.78 mV at ``u_ram4`` (*estimate*)
     - 1.568% (*estimate*)
     - 0.303%, 1.91 mV at ``u_ram4`` (*estimate*)
   * - VSS, block
     - 1.232%, 8.62 mV at ``u_ram4`` (*estimate*)
     - 1.540% (*estimate*)
     - 0.294%, 1.85 mV at ``u_ram0`` (*estimate*)
   * - VDD, sum
     - 1.551%
     - 1.939% of 3%
     - 0.357% of 3%
   * - VSS, sum
     - 1.535%
     - 1.919% of 3%
     - 0.351% of 3%

The shift drop counts each tile at the tile's own shift power of 2.44 mW.
Release 1.0 read 1.877% and 1.863% at 1.25 times the workload's power.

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
     - 259.9, 227.4, 215.3 ps, 0 pins over
     - 269.4, 254.3, 249.9 ps, 0 pins over
   * - capacitance, worst at SS, TT, FF (limit 23.04 fF)
     - 5.51, 5.59, 5.71 fF
     - 0.85, 0.88, 0.92 fF
   * - fanout
     - not checked, because neither Liberty nor the constraints limit it
     - not checked, for the same reason
   * - clock slew at TT (limit 60 ps)
     - 43.7 ps
     - 46.9 ps
   * - clock latency at SS, skew
     - 182.9 ps, 16.5 ps
     - 428.6 ps, 24.0 ps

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
     - 0, 0 of 48,128 nets, 0
     - 0, 0 of 48,820 nets, 0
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
     - 41,505
     - 27,388 spine cells, 8 tiles and 8 SRAMs
   * - cells, placed (taps, fill and decaps aside)
     - 47,982, of which 198 spares
     - 46,929 spine cells, of which 484 spares
   * - spare groups
     - 9 on a 3 x 3 grid of 31.97 x 31.95 um, every cell within 16.2 um
     - 22 on an 11 x 2 grid of 38.37 x 37.80 um, every cell within 21.6 um
   * - SLVT share after placement (limit 25%)
     - 1.4%
     - 0.8%
   * - utilization
     - 62.33% of the core from the netlist after the scan swap, 62.57% with
       the spares
     - the spine's rows hold the top's own cells, the tiles and SRAMs
       outside them
   * - channel width (limit 10 um)
     -
     - 8.64 um
   * - scan chains, longest (limit 600 flops)
     - 9 chains, 553 flops
     - 85 chains (72 through the tiles, 12 spine, 1 APB), 559 flops
   * - scan shift, capture and shift on the routed netlists
     - 9 chains pass
     - 85 chains pass, 46,535 scan flops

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
     - 28 of 30, 93%
     - 24 of 30, 80%, open
   * - mutants in control logic (bar 70%)
     - 17 of 20, 85%
     - 19 of 20, 95%
   * - line coverage (bar 90%)
     - 100%, 291 of 291
     - 97.9%, 734 of 750
   * - branch coverage (bar 90%)
     - 100%, 87 of 87
     - 96.0%, 242 of 252
   * - bench runs on the RTL, the synthesized and the routed netlists
     - 11 of 11 on each
     - 12 of 12 on each
   * - bench runs on the routed block with routed tiles (``make netlist-bench``)
     -
     - 12 of 12 (clean run of 9b1d988)
   * - equivalence of the routed netlist with the RTL
     - 4,972 of 4,972 registers proved
     - 6,740 of 6,740 registers and 3,400 macro inputs proved
   * - sustained issue rate (goal 7.0)
     - 7.899 a cycle
     - 7.899 a cycle
   * - dispatch to issue, head loop, cross-tile wakeup
     - 8, 1, 4 cycles
     - 8, 1, 4 cycles

Both levels are tested through the block's testbench. Over all modules,
six of the block's mutants survive, the same six as in release 1.0. Mutants
0, 9 and 21 are proved unable to change an output by ``make
mutant-proofs``, run again on the release 2.0 RTL, which the sign-off
command's prover left undecided, and 7, 29 and 16 rest on reading (run
record *First mutant runs*, sections Fourth and Fifth mutant run). In the
control draw, 98 is proved and 107 stays open.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Block
   * - power of the workload run at TT
     - 9.90 mW
     - 144.4 mW (*estimate*)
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
     - ``make signoff`` at commit d82636a from a clean clone, which builds
       release 2.0 and then the ECO on its routed block; the ECO's sign-off
       ran after it on the same build with the make rule of a6e26d9
     - ``baroque_iq_eco`` ``SIGNOFF OPEN`` on the mutant score (24 of 30, the
       same six survivors), 30 checks passing, ``[frozen]`` within its
       targets; tile ``SIGNOFF PASS``

Release 2.1
-----------

Release 2.1 adds ``ERROR_STATUS.OVERFLOW`` and ``ID`` 0x1B0A_0002 with nine
spine spares in the metal layers (run record *Error overflow ECO with spare
cells*). The figures are from the clean ``make signoff THREADS=6
SIGNOFF_ARGS=--record`` of commit d82636a on a fresh clone with an empty
build folder and an empty ``HOME``. Make built both levels, the ECO, every
sign-off and own check, and ended with exit status 2 after 91 minutes,
because the ECO's sign-off found no patched copy: ``make eco-final`` did not
build it, and only the later equivalence step did. Commit a6e26d9 makes
``eco-final`` build it, and ``make signoff-eco SIGNOFF_ARGS=--record`` then
ran on the same build in 47 minutes: ``SIGNOFF OPEN``, 30 checks passing,
``mutants`` open, and 27 figures written to ``runs/signoff.csv``. The same
build's tile run ended ``SIGNOFF PASS`` (27) and release 2.0's block
``SIGNOFF OPEN`` on the mutant score (29), as in release 2.0's record. The
release bars (``--release``) of the block and of the ECO on that build end
``SIGNOFF FAIL`` on the mutant score alone, with 30 and 31 checks passing
and ``record`` passing in both.

.. list-table::
   :header-rows: 1
   :widths: 34 33 33

   * - Figure
     - Release 2.1
     - Release 2.0
   * - ``[frozen]``: cells added, removed, resized, moved
     - 0, 0, 0, 0 (targets 0)
     - n/a
   * - nets rerouted
     - 29 (target at most 33)
     - n/a
   * - setup WNS at SS, func / shift / capture
     - +141.8 / +901.6 / +138.4 ps
     - +141.8 / +901.6 / +138.2 ps
   * - setup WNS at TT
     - +297.2 / +1113.4 / +297.1 ps
     - +297.2 / +1113.4 / +297.0 ps
   * - setup WNS at FF
     - +358.9 / +1203.7 / +358.8 ps
     - +358.9 / +1203.7 / +358.8 ps
   * - hold WNS at SS
     - +44.0 / +51.2 / +36.3 ps
     - +44.0 / +51.2 / +36.1 ps
   * - hold WNS at TT
     - +30.9 / +30.9 / +17.1 ps
     - +30.9 / +30.9 / +17.0 ps
   * - hold WNS at FF
     - +16.6 / +6.4 / +4.5 ps
     - +16.6 / +6.4 / +4.6 ps
   * - flat timing, setup at SS / hold at FF, worst
     - +45.4 / +4.3 ps (capture)
     - +45.4 / +4.4 ps (capture)
   * - equivalence
     - sign-off ``equiv`` and ``rtl`` pass; ``make equiv-eco`` proves the
       netlist against the synthesis of the patched RTL, and that against
       the RTL
     -
   * - power of the workload at TT, static drop (worse rail)
     - 144.4 mW, 1.255% (estimates)
     - 144.4 mW, 1.255% (estimates)
   * - mutants
     - 24 of 30, control 19 of 20 (open, the six survivors of release 2.0)
     - 24 of 30, control 19 of 20
   * - own checks
     - scan 85 chains, reset 86 + 36, flat 6 of 6, shift drop 4 of 4
       (0.303% / 0.294%), spares 9 of 9 used in 2 groups, netlist bench 12
       of 12, netlist MBIST 2 of 2, touched paths all met
     - as listed above

The worst setup loss on a touched path is 84.8 ps at SS, on the new path
from ``serve`` through ``clear_command`` into ``OVERFLOW`` (+143.7 ps). The
worst slack of every mode and corner is that of release 2.0, within 0.2 ps.

The tile's func setup at SS fell from +26.8 ps in release 1.0 to +9.3 ps in
release 2.0, on the input port path ``wake_in_tag[47]`` into
``wake_tag_q[47]`` (section *Timing*): the port buffer and three hold
buffers take 158 ps, and the capturing register's clock arrives 26.6 ps
before the mean arrival that the port budget assumes. Release 2.1 keeps the
tile as it is, so the path stands. A later base revision, which lays the
tile out again, would budget the wakeup inputs against the arrival of their
own registers rather than the mean of all port registers, so that hold
repair adds fewer buffers, and would hold the spread of the port registers'
clock arrival in the tree builder's skew bound.

Status
------

Closed:

* The specification, interface, integration notes, review table and this
  summary. The outlines are constants of the layout settings and are those
  of release 1.0.
* The RTL of both levels at full size with the dispatch throttle, frozen at
  commit 121c7ab, and release 2.1's patch beside it.
* Spare cell groups in both levels, held to their grid, content, ties and
  ``dont_touch`` by ``make layout-check``, and the ECO's use of nine of them
  checked by ``make eco-layout-check``.
* Both levels of release 2.0 laid out to GDS and views by ``make``, and
  release 2.0's clean ``make signoff`` of commit 9b1d988: tile ``SIGNOFF
  PASS``, block ``SIGNOFF OPEN`` on the mutant score alone, every own check
  passing.
* Release 2.1 as a metal-only ECO: ``[frozen]`` with 0 cells added, removed,
  resized or moved and 29 nets rerouted, every sign-off check of
  ``baroque_iq_eco`` but the mutant score passing in the clean run of
  d82636a, its netlist proved against the synthesis of the patched RTL, and
  every own check passing on its layout.
* ``make handoff`` writes the views of the tile, release 2.0's block and the
  ECO'd block (run on the build of commit d82636a).
* ``make selftest`` on that build: 32 of 32 bad inputs caught, among them a
  used spare left out of the ECO's list and a tied spare named in it, and 10
  good inputs passing, in 300 s.
* Proofs that mutants 0, 9, 21 and 98 of the block cannot change an output
  on the release 2.0 RTL (``make mutant-proofs``).
* ``make ci`` on a clean clone of d82636a with an empty ``HOME``: passed in
  11 min 30 s beside the clean sign-off run.

Open:

* The block's mutant score, 24 of 30 against 26, in release 2.0 and in the
  ECO's configuration. The sign-off command's prover (1.6d) left 0, 9 and 21
  undecided, which the project's proofs settle (a row that starts with
  'tool:'). 7 and 29 need more slots than a tile can hold, and 16 needs the
  scan clock in shift, both by reading. No bench run that passes on the RTL
  and the final netlist can catch any of the six, so the bar cannot be met
  on this draw. The proof of 9 was not run again on the patched spine.
* The tile's func setup at SS of +9.3 ps (+26.8 ps in release 1.0), on
  ``wake_in_tag[47]``, and the other port paths that release 2.0 holds with
  less margin than release 1.0, listed under *Timing*.
* The bench weaknesses listed in the run records *Release 2.0 layout*
  (throttle) and *Error overflow ECO with spare cells* (``OVERFLOW``).
* The tile is 1.6 times its size estimate at the smallest legal depth, and
  the spine 1.5 times its own. Neither is padded or cut.
* Release 1.1 was never built by one clean ``make signoff`` from an empty
  build folder.
