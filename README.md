# Baroque-IQ

Baroque-IQ is the issue scheduler of one core of a server processor, in ASAP7
at 800 MHz. Rename dispatches up to eight micro-ops a cycle. The spine steers
each op through an 8x8 crossbar to one of eight identical issue tiles and keeps
its 64-bit payload in that tile's SRAM. Each tile holds its ops in four
cascaded in-order windows, checks only the window heads against its copy of a
256-entry ready scoreboard, and issues one op a cycle, oldest first. Loads
wake their dependents speculatively, and a miss squashes and replays them.
The power manager can cap the dispatch rate through the `DISPATCH_THROTTLE`
register. The tiles are hardened once and placed eight times, in two mirrored
rows on either side of the spine.

![Floorplan of the block](runs/baroque_iq_floorplan.png)

The block as routed: the eight tiles (blue) in two mirrored rows, each with
its pins (magenta) on the spine edge, the eight payload SRAMs (green) at the
spine's north edge, the spine's cells (grey, clock buffers in cyan), the 22
spare cell groups of the spine (red) and the block's pins (yellow) on its
north, west and east edges. The tile's nine spare groups are in
`runs/iq_tile_floorplan.png`, and the routed wiring in
`runs/baroque_iq_route.png`.

**Release 2.0** is the design and flow of commit d0138ea. It is a new base:
the dispatch throttle of release 1.1 is folded into the RTL, frozen at commit
121c7ab, and both levels are laid out again with spare cell groups for later
fixes in the metal layers alone. Its record is one clean `make signoff` of
commit 9b1d988, whose design, flow and testbench are those of d0138ea (it
adds only documents and records), on a fresh clone with `build/` empty and
an empty `HOME`: make ended with exit status 0 after 78 minutes
(`runs/signoff_release_2_0.rst`). An earlier clean run of f267e26 gave the
same layouts and verdicts but failed on a testbench table of the netlist
simulation, which d0138ea corrected.

| Level | Verdict of the clean run | Release run (`signoff run --release`) |
|---|---|---|
| `iq_tile` | `SIGNOFF PASS`: signed off, 27 checks pass | `SIGNOFF PASS`, 28 checks pass with `lock` and `record` (on this run's build, 24 min) |
| `baroque_iq` | `SIGNOFF OPEN`: **not signed off**, 29 checks pass and the mutant score is open | `SIGNOFF FAIL` on the mutant score alone, 29 checks pass, `record` equal on 29 figures (on the build of the f267e26 run, at d0138ea; its repeat on this run's build was not finished) |

The block's mutant score over all modules is 24 of 30 caught against a bar of
26. The draw on the release 2.0 RTL holds the same six survivors as release
1.0's, whose causes stand in `signoff/pending`. The clean run of 9b1d988
wrote into `runs/signoff.csv` the same figures as the run of f267e26, so the
file is unchanged.

### Release history

| Release | Commit that builds it | Change | Verdict |
|---|---|---|---|
| 1.0 | e45d405 (`make signoff`) | the first frozen design, RTL frozen at 693eb31 | tile `SIGNOFF PASS`; block `SIGNOFF OPEN` on the mutant score, its release run refused on that score alone (`runs/final_signoff.rst`) |
| 1.1 | b6e93f4 (`make signoff`, which runs `make eco-final` on release 1.0's block) | the dispatch throttle as a functional ECO on release 1.0's routed block (patch, scripts and configuration of d52b058) | `baroque_iq_eco` `SIGNOFF OPEN` on the mutant score (`runs/eco_throttle.rst`); never built by one clean `make signoff` from an empty `build/` |
| 2.0 | d0138ea (`make signoff`; its clean run was of 9b1d988, which adds only documents) | the throttle in the RTL, both levels laid out again with spare cells | tile `SIGNOFF PASS`, its release run passing; block `SIGNOFF OPEN` on the mutant score (24 of 30, the same six survivors), its release run refused on that score alone |

## Targets and results

Every figure of release 2.0 comes from the clean run of commit 9b1d988
with `build/` empty and an empty `HOME` (`runs/signoff_release_2_0.rst`),
which synthesized and laid out both levels, ran the whole sign-off at each
and then the project's own checks, the mutant proofs and the netlist
simulations. Timing is at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C) with 5%
derates and 40 ps of setup and 10 ps of hold uncertainty. Figures that rest
on the payload SRAM's typical-only view are marked as estimates.

| Target | Specification | Measured, release 2.0 (release 1.0) | Run |
|---|---|---|---|
| Core clock, tile | 800 MHz, setup and hold at SS, TT and FF in func, shift and capture | setup +9.3 ps (func, capture) (+26.8), +508.0 ps (shift) (+491.9) at SS; hold +7.9 ps at FF (+8.4); TNS 0 everywhere | tile sign-off |
| Core clock, block | as above | setup +141.8 ps (func) (+144.5), +138.2 ps (capture) (+115.8), +901.6 ps (shift) (+746.8) at SS; hold +16.6 ps (func) (+14.0), +4.6 ps (capture) (+4.7), +6.4 ps (shift) (+3.2) at FF; TNS 0 everywhere; paths through an SRAM are estimates | block sign-off |
| Flat timing across the hierarchy | as above | all six sessions pass: setup +45.4 ps at SS (func, capture) (+30.8), hold +4.4 ps at FF (capture) (+3.0 in shift); TNS 0 | `make flat-timing` |
| Slew and capacitance | 320 ps, 23.04 fF | worst slew 259.9 ps (tile) (260.8), 269.4 ps (block) (280.6) at SS; no pin over either limit | sign-off electrical |
| Sustained issue rate | at least 7.0 a cycle | 7.899 (power window 8.000), the same on the routed netlists | bench `test=workload`, `make netlist-bench` |
| Head loop, cross-tile wakeup, dispatch to issue | 1, 4 and 8 cycles | 1, 4 and 8 cycles, asserted exactly, on the RTL and on the routed netlists | bench `test=chains`, `make netlist-bench` |
| Dispatch throttle | `disp_ready` low for `GAP` cycles after each take; at `GAP` 0 as release 1.0 | spacing asserted cycle by cycle at `GAP` 0 to 15; 8.000, 4.051, 2.038 and 0.512 ops a cycle at `GAP` 0, 1, 3 and 15, the same on the routed netlists; the MBIST drain at `GAP` 0 equal to release 1.0's in all 22 race cases | bench `test=apb`, `test=mbist`, `make netlist-bench` |
| Tile size | about 26,000 cells, ceiling 52,000 | 41,505 synthesized, 47,784 placed without the 198 spare cells (47,982 with them) | synthesis, tile sign-off, `make layout-check` |
| Top's own size | about 18,000 cells, ceiling 36,000 | 27,388 synthesized, 46,445 placed without the 484 spare cells (46,929 with them) | synthesis, block sign-off, `make layout-check` |
| Block in all | about 226,000 placed cells | 428,717 placed without spares (8 x 47,784 + 46,445), 430,785 with them, and 8 SRAMs | both sign-offs |
| Spare cells | groups within about 20 um of every cell, at most 2% of a level's cells | 9 groups of 20 cells and 2 tie cells in the tile (0.41%), 22 in the spine (1.03%); every cell within 16.2 um (tile) and 21.6 um (spine) of a group; inputs tied, gates `dont_touch`, flops on the chains | `make layout-check` |
| Tile utilization | 62%, near square | 61.86% at the floorplan from the netlist (62.10% with spares; stops outside 61% to 63%), 62.33% from the placed netlist after the scan swap (62.57% with spares); core 95.904 x 95.850 um | tile floorplan, `make layout-check` |
| Die | fixed at RTL freeze | tile 98.496 x 98.550 um, block 424.224 x 277.020 um, as in release 1.0 (die area goals pass) | sign-off goals |
| Channels | at most 10 um | 8.64 um | `make layout-check` |
| SLVT share | at most 25% of cells per level | tile 1.4%, top 0.8% after placement | `make layout-check` |
| Scan | chains of at most 600 flops, one phase each | 9 tile chains (553), 85 block chains (559), 46,535 scan flops with the spares; all pass shift, capture and shift on the routed netlists with the phases made on chip | `make scan-sim` |
| Routing, DRC, LVS | clean | 0 router violations, opens, shorts and DRC violations at both levels; LVS passes | sign-off routing, drc, lvs |
| Static IR drop, VDD / VSS | 0.6% tile, 1.8% block, 3% summed at 1.25 times the power | tile 0.297% / 0.303%, block 1.255% / 1.232% (estimate); sum at 1.25 times 1.939% / 1.919% | sign-off ir |
| Shift-mode IR drop, VDD / VSS | 0.75% tile, 2.25% block | tile 0.054% / 0.057%, block 0.303% / 0.294% (estimate); sum 0.357% / 0.351% | `make shift-ir` |
| Four-state reset | no control output unknown after reset | RTL 86 checks, routed netlists 36 checks pass | `make reset-sim` |
| Coverage | 90% of lines and branches | tile 100% / 100%, block 97.9% / 96.0% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | tile 28 and 17; block 24 (open) and 19 | sign-off mutants |
| MBIST | every SRAM tested, a faulty one named | 8 SRAMs pass; stuck bit and aliased words found in exactly the faulty SRAMs, on the RTL and on the routed netlist | bench `test=mbist_fault`, `make netlist-mbist` |
| Power of the workload at TT | | tile 9.90 mW, block 144.4 mW (estimate) | sign-off power |
| Sign-off | `SIGNOFF PASS` at both levels | tile `SIGNOFF PASS`; block `SIGNOFF OPEN` on mutants | `make signoff` |

## Status

Closed at this commit:

* The specification, interface, integration notes, review table and sign-off
  summary in `doc/`. The outlines are constants of the layout settings and
  are those of release 1.0.
* The RTL of both levels at full size with the dispatch throttle, frozen at
  commit 121c7ab. The testbench's throttle runs were extended for release
  2.0 (an APB reset with a `GAP` write in flight, MBIST against a gap at
  `GAP` 1, 3 and 15, the drain at `GAP` 0 held to release 1.0's figures),
  each new check seen to fail on a fault planted in a copy of the RTL.
* Spare cell groups in both levels (`flow/spares.tcl`), sized from the
  worked cases of the specification's floorplan section, held to their grid,
  content, ties and `dont_touch` by `make layout-check`.
* Both levels laid out to GDS and hand-off views by `make`, with an ECO stage
  on each routed database that repairs slew on extracted wires.
* The tile's sign-off (`SIGNOFF PASS`) and every check of the block's but the
  mutant score.
* The project's own checks, each seen to fail on bad inputs (`make selftest`
  on the build of the f267e26 clean run: 29 of 29 bad inputs caught, 9 good
  inputs pass): floorplan, scan and spare targets, Vt mix, scan shift, four-state
  reset, flat timing, shift-mode drop, bump feed points, the bench on the
  routed netlists and the equivalence check. All pass on release 2.0's
  layouts in the clean run of 9b1d988.
* `make handoff` writes the views of both levels (29 s on the build of the
  f267e26 clean run).
* One clean `make signoff` of the release (commit 9b1d988, the design of
  d0138ea) from an empty `build/` and an empty `HOME`: exit status 0, tile
  `SIGNOFF PASS`, block `SIGNOFF OPEN` on the mutant score alone, every own
  check passing.
* Proofs that mutants 0, 9, 21 and 98 of the block cannot change an output,
  run again on the release 2.0 RTL (`make mutant-proofs`,
  `runs/mutant_proofs.rst`).

Open:

* The block's mutant score over all modules: 24 of 30 against 26. The
  sign-off command's prover left 0, 9 and 21 undecided, again at its version
  1.6d, and the project's proofs, run again on the release 2.0 RTL, settle
  them (a row that starts with 'tool:'). 7 and 29 need more slots than a
  tile can hold, and 16 needs the scan clock in shift, both by reading. By
  the proofs and by reading, no bench run that passes on both the RTL and
  the final netlist can catch any of the six, so the bar cannot be met on
  this draw.
* Release 2.0 holds less margin than release 1.0 in a few places, each on a
  port path, all listed with their paths in `doc/signoff_summary.rst`: the
  tile's setup at SS fell from +26.8 to +9.3 ps and its hold at FF from +8.4
  to +7.9 ps (input ports into their first registers), the block's hold in
  capture at FF from +4.7 to +4.6 ps (`apb_pstrb[0]` into the throttle's
  command strobe), and flat hold in capture at FF from +6.3 to +4.4 ps.
* The throttle bench leaves five weaknesses listed in `runs/release_2_0.rst`
  (section Throttle bench), among them the hazard of review row T2, which an
  APB reset alone cannot reach, and race figures that hold only for this
  bench's traffic in each simulator.
* The tile is 1.6 times its size estimate at the smallest legal depth
  (`runs/window_depth.rst`), and the spine 1.5 times its own. Neither is
  padded or cut.
* Release 1.1 was never built by one clean `make signoff` from an empty
  `build/`.

## Using the repository

You need the sign-off command `signoff` (its verdict `SIGNOFF PASS` is the only
sign-off), the ASAP7 platform of the installed OpenROAD flow
(`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator,
SymbiYosys with Yices and Python 3. The ECO scripts in `flow/eco/`, which no
make target of this release runs, also need the SMT solver Z3 (`z3`) and
`patch`. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a scratch folder
if you want results outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (below) |
| `make synth` | synthesis of both levels |
| `make tile-place`, `make top-place` | floorplan, spare groups, scan stitching and placement of each level |
| `make tile-final`, `make top-final` | clock tree, test-mode repair, routing, the ECO stage, fill, GDS and views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off at both levels and the project's own checks; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make layout-check` | floorplan, scan and spare targets of both placed levels, and the spare targets again on the routed ones |
| `make scan-sim`, `make reset-sim`, `make flat-timing`, `make shift-ir` | the project's own checks on the routed netlists |
| `make netlist-bench`, `make netlist-mbist` | every bench run, and the MBIST runs with and without SRAM faults, on the routed block netlist with the routed tile netlist inside |
| `make mutant-proofs` | proofs that four surviving mutants of the block cannot change an output |
| `make selftest` | the project's own checks on good inputs and on inputs broken on purpose; run it after `make scan-sim`, whose scan dumps its shift-mode drop cases read |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make model` | the Murphi models of the replay protocol (needs `rumur`; not in CI) |
| `make layout-pictures` | the layout pictures, in `build/pictures/`; `make runs-pictures` copies them into `runs/` |

`make handoff` writes, for `iq_tile` and `baroque_iq` each, from the final
databases: `final.gds`, the LEF abstract, Liberty at SS, TT and FF (each
written in a session with that corner alone), the Verilog netlist
`final.v`, SPEF for each corner, and SDC for func, shift and capture,
resolved on the routed clock tree. Nothing it writes is committed.

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, beside synthesis, the tile's floorplan and
global placement with its spare groups and chains, the floorplan, scan and
spare target check, the Vt check, the equivalence proof of the placed tile's
netlist and the early constraint checks of both levels. On a clean clone of f267e26 with an empty `HOME` it took 16 minutes, beside
the clean sign-off's layout and tile sign-off. The mutant
checks of both levels are most of it, and they stay in CI, because a bench
change that loses a mutant should fail before a layout is made.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `tile/` (iq_tile), `spine/` (baroque_iq and the spine units), `common/` (wrappers, APB, MBIST) |
| `models/` | the behavioural model of the payload SRAM macro, with fault injection for MBIST runs |
| `tb/` | the top-level testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, spare cells, scan, placement, clock tree, routing, ECO and view scripts; `flow/eco/` holds the scripts of a functional ECO (edits, placement and repair) for a later release |
| `scripts/` | the project's own checks (targets, Vt mix, scan shift, reset, flat timing, shift-mode drop, bump feed points, netlist simulations, mutant proofs) |
| `tests/` | the reset testbench and the self-tests of the own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, interface, design review, integration notes and sign-off summary |
| `runs/` | the table of runs, the run records and the layout pictures |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools |
