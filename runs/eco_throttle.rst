Dispatch throttle ECO
=====================

Release 1.1 adds the register ``DISPATCH_THROTTLE`` (APB offset 0x014) to the
block as a functional ECO on release 1.0's routed database. The frozen RTL
and scripts are unchanged, so ``make`` still builds release 1.0. The RTL and
bench changes are the patch ``eco/dispatch_throttle.patch``, which
``make eco-sources`` applies to a copy in ``build/eco/src/``. All runs below
are on the build of the clean run of commit e45d405 (*Sign-off from a clean
checkout*), with the release's ``build/top/final.odb`` as the start. The
patch, the ``eco-*`` make targets and the ECO's sign-off configuration named
below are those of commit b6e93f4. Release 2.0 folded the patch into the RTL
and removed them from the build, and ``flow/eco/`` keeps the scripts.

Steps
-----

.. list-table::
   :header-rows: 1
   :widths: 22 78

   * - Stage
     - What it does
   * - ``eco-synth``
     - Synthesizes the patched copy with the release's synthesis script:
       27,404 cells and 6,712 flops, against 27,304 and 6,699.
   * - ``eco-edits``
     - ``flow/eco/patch_netlist.py`` compares the two synthesized netlists
       input by input of every register, macro and output port, with
       registers and ports as shared leaves. Cones with the same gates are
       kept. The others are simulated on 8,192 biased random patterns, and
       those that still agree go to an SMT solver (``z3``), which must prove
       them equal. 2,096 inputs went to the solver, and 23 of them differ.
       55 inputs changed in all, and 13 registers are new. The script copies
       the changed cones into the routed netlist, reusing a released net
       wherever the solver proves it equal to a net of the cone, and sweeps
       the released gates left without a load: 179 cells added, 134
       removed, 407 nets touched.
   * - ``functional``
     - Applies the edits to the released database, makes the new flops scan
       flops, each chained just ahead of a released flop of its clock,
       starts each new cell at the centre of what it connects to, and
       repairs the new logic against the func constraints with every
       released cell and untouched net held. Then legalizes the new cells
       alone, reroutes the touched nets incrementally and fills again.
   * - ``capture``, ``shift``
     - One session each on the extracted wires, as the release does its
       test modes: setup in capture (the APB domain on ``clk``) with 30 ps
       in hand, and hold in shift with the functional margin, again on the
       new logic alone.
   * - ``eco`` and after
     - The release's own stages: slew repair on extracted wires, GDS, the
       views at each corner and the final report.

Patch and layout changes
------------------------

Cells of the patch (the 166 gates and 13 flops copied from the patched
netlist), by type: 36 INV, 33 AO32, 13 AND5, 13 SDFH (the new flops), 10
each of AND2, AND3 and AND4, 8 each of OR4 and NOR2, 6 OA332, 5 OA211, 4
AO21, 3 each of OR3 and BUF (input buffers of ``apb_pwdata[3:1]``), 2 each
of OR2, OA33, AO331, AOI21, AO332 and AO33, and one each of XOR2, OA21,
OA331, NAND2 and OR5. The repair added 138 more: 51 buffers for setup, 36
for slew and length, and 51 for hold (12 of them in the shift session, a
few of those on released data nets whose hold the new flops' clock load had
cut below the margin). The 134 removed cells are released
gates and buffers of the old cones of the APB registers, the drain monitor
and ``disp_ready``: 20 AO32, 20 BUF, 17 INV, 13 AND5, 10 each of NOR2 and
AND4, 9 AND2 and 35 others.

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure (sign-off ``frozen``)
     - Measured
     - ECO target
   * - cells added
     - 317
     - at most 360
   * - cells removed
     - 134
     - at most 150
   * - cells resized
     - 0
     - 0
   * - cells moved
     - 0
     - 0
   * - nets rerouted
     - 1,938
     - at most 2,000

The targets stand in ``signoff/baroque_iq_eco.toml``, set from the edits
before the layout: twice the copied cells for the cells added, the swept
cells with some room for the removed, none resized or moved, and about five
times the touched nets for the router, which also reroutes neighbours. All
five are met, the rerouted nets with little room, because each of the three
incremental routes opens every net of the new cells again. Ports,
pins, pin order and outline are unchanged. The frozen table excepts exactly
the 134 removed cells (``signoff/baroque_iq_eco.frozen.toml``, written by
``flow/eco/frozen_table.py`` and held to the build by ``rebuilt``).

Every stage of the routing ended with no global-route overflow and no router
violation. The incremental routes opened 176 nets in the functional stage,
492 in capture and 484 in shift (all nets of the new cells each time).

Before and after
----------------

Sign-off timing of the block, WNS in ps, release 1.0 (*Sign-off from a clean
checkout*) and the ECO (this run). TNS is 0 everywhere in both.

.. list-table::
   :header-rows: 1
   :widths: 22 26 26 26

   * - Check
     - SS
     - TT
     - FF
   * - setup, func
     - +144.5 / +124.5
     - +301.3 / +291.7
     - +353.2 / +354.4
   * - setup, shift
     - +746.8 / +726.1
     - +1045.3 / +1032.3
     - +1204.7 / +1198.4
   * - setup, capture
     - +115.8 / +37.6
     - +301.3 / +267.5
     - +353.6 / +352.9
   * - hold, func
     - +35.8 / +35.5
     - +24.3 / +24.9
     - +14.0 / +14.1
   * - hold, shift
     - +31.9 / +33.9
     - +14.9 / +16.6
     - +3.2 / +5.9
   * - hold, capture
     - +25.3 / +35.0
     - +12.9 / +26.1
     - +4.7 / +15.3

The new logic now holds the worst setup path of func (``disp_valid[2]`` to
``u_dispatch.gap_count_q[2]``, through the take and the gap count) and of
capture at SS (``apb_pwrite`` to ``u_apb_regs.command_data_q[0]``, with the
APB domain on ``clk``). Both meet their checks, but capture at SS keeps
37.6 ps against the 115.8 ps of release 1.0. The capture session repaired
that path to +53.9 ps on its own extraction, and sign-off reads it 16 ps
worse. Hold is as good or better in every mode and corner, since the shift
session also buffered the released scan paths that the new flops had
brought under 10 ps.

Flat timing (``make eco-flat-timing``, six sessions):

.. list-table::
   :header-rows: 1
   :widths: 20 20 20 20 20

   * - Release 1.0 / ECO
     - Setup SS
     - Hold SS
     - Setup FF
     - Hold FF
   * - func
     - +30.8 / +30.8
     - +31.8 / +32.7
     - +330.3 / +331.0
     - +11.7 / +11.7
   * - shift
     - +178.5 / +177.0
     - +20.6 / +31.9
     - +918.3 / +918.8
     - +3.0 / +11.7
   * - capture
     - +30.8 / +30.8
     - +20.4 / +33.3
     - +329.7 / +331.0
     - +6.3 / +11.7

Other figures:

.. list-table::
   :header-rows: 1
   :widths: 40 30 30

   * - Figure
     - Release 1.0
     - ECO
   * - worst data slew, SS (limit 320 ps)
     - 280.6 ps
     - 282.6 ps
   * - static drop VDD / VSS (limit 1.8%, *estimate*)
     - 1.252% / 1.228%
     - 1.253% / 1.229%
   * - shift-mode drop VDD / VSS (``make shift-ir``, *estimate*)
     - 0.302% / 0.293%
     - 0.302% / 0.293%
   * - power of the workload at TT (*estimate*)
     - 143.50 mW
     - 143.54 mW
   * - placed cells of the spine
     - 45,849
     - 46,032
   * - synthesized cells
     - 27,288
     - 27,388
   * - wire length
     - 988,197 um
     - 994,353 um
   * - coverage, lines / branches
     - 97.8% / 95.9%
     - 97.9% / 96.0%
   * - mutants, all / control
     - 24 of 30 / 18 of 20
     - 24 of 30 / 19 of 20
   * - routing, DRC, LVS
     - clean
     - 0 opens of 48,319 nets, 0 shorts, 0 DRC markers beyond the kit's stock ones, LVS passes
   * - scan chains (``make eco-scan-sim``)
     - 85 chains, longest 554
     - 85 chains hold all 46,347 scan flops, longest 558, all pass
   * - four-state reset (``make eco-reset-sim``)
     - 86 RTL and 36 netlist checks pass
     - 86 and 36 pass, on the patched RTL and the ECO's netlist
   * - bench on the routed netlist (``make eco-netlist-bench``, ``eco-netlist-mbist``)
     - 12 of 12, MBIST 2 of 2
     - 12 of 12 in 67 s, MBIST 2 of 2, with the throttle sequences

``make equiv-eco`` proved the ECO's final netlist equal to the patched RTL
(the equivalence step of ``tools/``, verdict equivalent), and
``make equiv-eco-fault`` turned the patch's gate
``eco__31748_`` from OR2 into AND2 in a copy, which the same proof found
not equivalent, as it must. Sign-off's ``equiv`` and ``rtl`` pass on the ECO.
``make eco-layout-check`` passes every floorplan and scan target of the
block.

Trials that decided the flow
----------------------------

* A structural comparison of the two synthesized netlists marked 2,041
  inputs as changed, because synthesis had mapped unrelated logic anew
  (the phase generator among it). Random simulation alone then missed
  changes behind wide ANDs such as the address decode of 0x014 and the
  throttle term of ``disp_ready``. The proof by the solver settles every
  input that the two first steps leave open.
* The first routed trial, without repair, read -223 ps of setup at SS on a
  path from the core reset through three new gates into ``gap_count_q``,
  because the new x1 gates drove long wires. Repair of the new logic alone
  mended it. It also moved four tap cells and one hold buffer of the
  release, until every released cell was locked before the repair and not
  only before the legalizer.
* With released nets free, the hold repair on estimated wires buffered
  released paths that are clean on their extracted wires, so released nets
  that the patch does not touch are held as well.
* Flat timing of the first complete ECO read -52 ps of setup in capture at
  SS, from ``apb_pwrite`` through the new decode into ``reset_wait_q``,
  since the APB domain runs on ``clk`` in capture. The capture and shift
  sessions were added for that.
* The bench found a fault of the first RTL of the change: an MBIST start in
  the last cycle of a gap lost the group that was taken in the next cycle
  (review row T7). The drain now also waits for the gap to end.
* The first whole sign-off of the ECO failed ``parasitics`` on 33 nets at
  the 13 new flops: their names had been created with bare brackets, which
  the DEF writes as bus bits, so extraction and netlist did not pair. The
  edits now escape them as reading the netlist does, and parasitics pass.
* The first ECO layout brought the flat hold in shift at FF from +3.0 to
  +0.8 ps, on the released path from ``scan_in[81]`` into the APB chain,
  because five new flops load its clock leaf. The shift session frees the
  data nets of paths under the hold margin, and the path reads +11.7 ps.

Metal-only alternative
----------------------

The block has no spare cells, so the change could not have been made on
the metal layers alone. A metal-only version of this patch would have
needed, in reach of the APB registers and the dispatch register, at least
the 13 scan flops and the 166 gates of the patch above, or spares of a
generic kind (for example NAND2, NOR2, INV, AO32 and AND4 cells) in larger
numbers, and the repair of this run used 135 buffers, which spares would
also have had to provide. Base layers would then stay as in release 1.0,
which the ``base_layers`` kind of the frozen table can hold.

Not run
-------

* One clean ``make signoff`` from an empty ``build/`` that builds release
  1.0 and the ECO in one go has not been run. The ECO's stages, its whole
  sign-off and its own checks ran on the build of release 1.0's clean run
  (commit e45d405's design and flow), which the second clean run of commit
  2365e98 reproduced figure for figure.
* ``make mutant-proofs`` was not run on the patched RTL. Survivors 0 and 21
  lie in tile modules that the patch leaves as they are; the proof of 9
  joins the released spine, which the patch changes.
* The ECO's sign-off ran twice on the final layout: first with ``--record``,
  which ended ``SIGNOFF FAIL`` on the mutant score alone, since the ECO's
  rows in ``signoff/pending`` were written only after its mutants had run,
  and then again without it, which ended ``SIGNOFF OPEN baroque_iq_eco (not
  signed off): 31 passed; open: mutants; not applicable: antenna, faults``,
  in 105 minutes, its ``record`` check comparing 29 figures with those of
  the first run.
