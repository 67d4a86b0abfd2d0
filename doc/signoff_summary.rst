Baroque-IQ sign-off summary
===========================

Baroque-IQ is signed off at two levels. The issue tile ``iq_tile`` is
hardened once and signed off alone, and the block ``baroque_iq`` is signed
off with eight instances of the tile's views, eight payload SRAMs and its own
spine logic. A level is signed off only when its whole run of the sign-off
command ends with ``SIGNOFF PASS``. The tile is signed off. The block is not:
its run ends with ``SIGNOFF OPEN``, on the mutant score alone. Release 1.0 is
the design and flow of commit e45d405, made with the block's mutant rows
standing: the tile's release run passes, and the block's is refused on the
mutant score alone. Release 1.1 adds the dispatch throttle to the block as a
functional ECO, whose sign-off is given at the end.

Every figure below comes from one ``make signoff`` on a clean checkout of
commit e45d405 with an empty build folder, whose record is the run record
*Sign-off from a clean checkout*. That run laid out both levels, ran the
whole sign-off command at each and then the project's own checks. A figure
marked *estimate* rests on the payload SRAM's typical-only view, which the
constraints derate by 10% each way and which counts each SRAM at its
Liberty power plus 1.5 mW.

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
   * - release run (``signoff run --release``) on the same build
     - ``SIGNOFF PASS``, 28 checks pass
     - ``SIGNOFF FAIL``, 30 checks pass, ``mutants`` refused

Timing
------

Timing is taken on the extracted routed database at SS (0.63 V, 100 C), TT
and FF (0.77 V, 0 C), with 40 ps of setup and 10 ps of hold uncertainty and
5% derates. The block's run times the tiles through their Liberty views.
Every endpoint meets its check in every mode and corner at both levels, so
every TNS is 0. Figures are worst slack in ps.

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
     - +26.8
     - +87.2
     - +117.7
     - +144.5
     - +301.3
     - +353.2
   * - setup, shift
     - +491.9
     - +622.3
     - +696.5
     - +746.8
     - +1045.3
     - +1204.7
   * - setup, capture
     - +26.8
     - +87.2
     - +117.7
     - +115.8
     - +301.3
     - +353.6
   * - hold, func
     - +33.0
     - +19.4
     - +8.4
     - +35.8
     - +24.3
     - +14.0
   * - hold, shift
     - +33.0
     - +19.4
     - +8.4
     - +31.9
     - +14.9
     - +3.2
   * - hold, capture
     - +33.0
     - +19.4
     - +8.4
     - +25.3
     - +12.9
     - +4.7

No worst path of the block runs through a payload SRAM. The paths that do
have at least the slack above, and their slack at SS and FF is an
*estimate*, because the SRAM's view is typical only.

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
     - 0.249%, 1.74 mV
     - 0.311%
     - 0.055%, 0.34 mV
   * - VSS, tile
     - 0.262%, 1.83 mV
     - 0.328%
     - 0.056%, 0.35 mV
   * - VDD, block
     - 1.252%, 8.77 mV at ``u_ram4`` (*estimate*)
     - 1.565% (*estimate*)
     - 0.302%, 1.90 mV at ``u_ram4`` (*estimate*)
   * - VSS, block
     - 1.228%, 8.60 mV at ``u_ram4`` (*estimate*)
     - 1.535% (*estimate*)
     - 0.293%, 1.84 mV at ``u_ram0`` (*estimate*)
   * - VDD, sum
     - 1.501%
     - 1.877% of 3%
     - 0.357% of 3%
   * - VSS, sum
     - 1.490%
     - 1.863% of 3%
     - 0.349% of 3%

The block's worst drop lies at the SRAM supply pins, so it rests on the
SRAM's stated power. The shift drop counts each tile at the tile's own shift
power of 2.42 mW and each SRAM at 1.5 mW, although the SRAMs do not switch in
shift. The sums add the worst point of each level, which need not lie under
one another. At 1.25 times the workload's power the two levels use 1.88% of
the 3%, and 1.12% stays unused.

Electrical
----------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Tile
     - Block
   * - data slew, worst at SS, TT, FF (limit 320 ps)
     - 260.8, 248.8, 245.4 ps, 0 pins over
     - 280.6, 239.9, 229.8 ps, 0 pins over
   * - capacitance, worst at SS, TT, FF (limit 23.04 fF)
     - 6.10, 6.18, 6.30 fF
     - 2.08, 2.20, 2.39 fF
   * - fanout
     - not checked, because neither Liberty nor the constraints limit it
     - not checked, for the same reason
   * - clock slew at TT (limit 60 ps)
     - 43.3 ps
     - 45.0 ps
   * - clock latency at SS, skew
     - 171.5 ps, 14.9 ps
     - 383.5 ps for ``clk`` and 409.0 ps at most (phase 4 in shift),
       16.6 ps

The slew and capacitance figures are the same in all three modes. The
block's ECO stage buffered five nets that the detailed router had taken
round the crowded spine (run record *ECO stage on the routed block*).

Physical checks
---------------

.. list-table::
   :header-rows: 1
   :widths: 24 38 38

   * - Check
     - Tile
     - Block
   * - router violations, opens, shorts
     - 0, 0 of 47,690 nets, 0
     - 0, 0 of 48,136 nets, 0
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
not judge the markers of the rules that stock blocks break too (25,378
markers in 9 rules on the tile, 425,724 in 15 rules on the block). The kit
has no LVS deck, so LVS traces the GDS's metal and vias to the cells' pins
and extracts no device. The block's LVS takes the SRAMs as their LEF pins.
The kit has no antenna rules, so the sign-off command's antenna check does
not apply, and only the router's own check was run.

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
     - 27,288 spine cells, 8 tiles and 8 SRAMs
   * - cells, placed (taps, fill and decaps aside)
     - 47,382
     - 45,849 spine cells
   * - SLVT share after placement (limit 25%)
     - 2.1%
     - 1.6%
   * - utilization
     - 62.24% of the core from the netlist after the scan swap, 67.04% with
       taps and repair buffers
     - the spine's rows hold the top's own cells, the tiles and SRAMs
       outside them
   * - channel width (limit 10 um)
     -
     - 8.64 um
   * - scan chains, longest (limit 600 flops)
     - 9 chains, 551 flops
     - 85 chains (72 through the tiles, 12 spine, 1 APB), 554 flops
   * - scan shift, capture and shift on the routed netlists
     - 9 chains pass
     - 85 chains pass

The SLVT share and utilization come from ``make layout-check`` on the
placed databases of the same run.

Verification
------------

.. list-table::
   :header-rows: 1
   :widths: 30 35 35

   * - Figure
     - Tile
     - Block
   * - mutants over all modules (bar 85%)
     - 27 of 30, 90%
     - 24 of 30, 80%, open
   * - mutants in control logic (bar 70%)
     - 17 of 20, 85%
     - 18 of 20, 90%
   * - line coverage (bar 90%)
     - 100%, 291 of 291
     - 97.8%, 717 of 733
   * - branch coverage (bar 90%)
     - 100%, 87 of 87
     - 95.9%, 233 of 243
   * - bench runs on the RTL, the synthesized and the routed netlists
     - 11 of 11 on each
     - 12 of 12 on each
   * - bench runs on the routed block with routed tiles (``make netlist-bench``)
     -
     - 12 of 12
   * - equivalence of the routed netlist
     - 4,955 of 4,955 registers proved
     - 6,699 of 6,699 registers and 3,400 macro inputs proved
   * - sustained issue rate (goal 7.0)
     - 7.899 a cycle
     - 7.899 a cycle
   * - dispatch to issue, head loop, cross-tile wakeup
     - 8, 1, 4 cycles
     - 8, 1, 4 cycles

Both levels are tested through the block's testbench. Over all modules,
six of the block's mutants survive. Mutants 0, 9 and 21 are proved unable
to change an output by ``make mutant-proofs``, which the sign-off command's
prover left undecided, and 7, 29 and 16 rest on reading (run record *First
mutant runs*, sections Fourth and Fifth mutant run). In the control draw, 98
is proved and 107 stays open.

Power
-----

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Tile
     - Block
   * - power of the workload run at TT
     - 9.80 mW
     - 143.5 mW (*estimate*)
   * - of which the eight tiles and eight SRAMs
     -
     - 126.4 mW (*estimate*)
   * - power in shift
     - 2.42 mW
     - 35.8 mW (*estimate*)

The block's run counts each tile at the 9.80 mW of the tile's own run and
each SRAM at its Liberty power plus 1.5 mW. The activity comes from a run
without cell delays, so glitch power is left out at both levels.

Release 1.1
-----------

Release 1.1 is release 1.0's block with the dispatch throttle, made as a
functional ECO on its routed database and signed off by its own
configuration, ``signoff/baroque_iq_eco.toml``, with the block's limits, a
frozen table against release 1.0 and targets of its own. The run record
*Dispatch throttle ECO* gives the steps, the cells and the runs. The tile is
unchanged, and its sign-off above stands.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0 block
     - Release 1.1 block
   * - verdict
     - ``SIGNOFF OPEN``, mutants open
     - ``SIGNOFF OPEN``, 31 checks pass, ``mutants`` open (24 of 30)
   * - frozen: ports, pins, pin order, outline
     -
     - unchanged
   * - frozen: released cells moved, resized
     -
     - 0, 0
   * - cells added, removed, nets rerouted
     -
     - 317, 134, 1,938 (targets 360, 150, 2,000)
   * - setup WNS at SS: func, shift, capture
     - +144.5, +746.8, +115.8 ps
     - +124.5, +726.1, +37.6 ps
   * - hold WNS at FF: func, shift, capture
     - +14.0, +3.2, +4.7 ps
     - +14.1, +5.9, +15.3 ps
   * - flat timing, worst setup SS and hold FF
     - +30.8 ps, +3.0 ps
     - +30.8 ps, +11.7 ps
   * - data slew, worst at SS
     - 280.6 ps
     - 282.6 ps
   * - static drop VDD / VSS (*estimate*)
     - 1.252% / 1.228%
     - 1.253% / 1.229%
   * - shift-mode drop VDD / VSS (*estimate*)
     - 0.302% / 0.293%
     - 0.302% / 0.293%
   * - power of the workload at TT (*estimate*)
     - 143.50 mW
     - 143.54 mW
   * - coverage, lines / branches
     - 97.8% / 95.9%
     - 97.9% / 96.0%
   * - mutants, all / control
     - 24 of 30 / 18 of 20
     - 24 of 30 / 19 of 20
   * - equivalence with the patched RTL
     -
     - proved; a copy with one gate of the patch altered fails

TNS is 0 in every mode and corner. The ECO's own checks (scan shift,
four-state reset, flat timing, shift-mode drop, floorplan and scan targets,
the bench and MBIST on the routed netlist) pass on its layout.

