# Baroque-IQ

Baroque-IQ is the issue scheduler of one core of a server processor, in ASAP7
at 800 MHz. Rename dispatches up to eight micro-ops a cycle. The spine steers
each op through an 8x8 crossbar to one of eight identical issue tiles and keeps
its 64-bit payload in that tile's SRAM. Each tile holds its ops in four
cascaded in-order windows, checks only the window heads against its copy of a
256-entry ready scoreboard, and issues one op a cycle, oldest first. Loads
wake their dependents speculatively, and a miss squashes and replays them.
The tiles are hardened once and placed eight times, in two mirrored rows on
either side of the spine.

![Floorplan of the block](runs/baroque_iq_floorplan.png)

The block as routed: the eight tiles (blue) in two mirrored rows, each with
its pins (magenta) on the spine edge, the eight payload SRAMs (green) at the
spine's north edge, the spine's cells (grey, clock buffers in cyan) and the
block's pins (yellow) on its north, west and east edges. The routed wiring is
in `runs/baroque_iq_route.png`.

**Release 1.0** is the design and flow of commit e45d405, with the clean run
of `runs/final_signoff.rst` as its record.

| Level | Verdict | Release run (`signoff run --release`) |
|---|---|---|
| `iq_tile` | `SIGNOFF PASS`: signed off | passes, 28 checks |
| `baroque_iq` | `SIGNOFF OPEN`: **not signed off**, 29 checks pass and the mutant score is open | `SIGNOFF FAIL` on the mutant score alone, 30 checks pass |

The block's mutant score over all modules is 24 of 30 caught against a bar
of 26, after five runs with a bench extended after each. Its causes stand in
`signoff/pending`, and release 1.0 is made from the best routed database
with those rows standing. RTL is frozen at commit 693eb31.

**Release 1.1** is release 1.0 with the dispatch throttle, the register
`DISPATCH_THROTTLE` at APB offset 0x014, made as a functional ECO on release
1.0's routed block (`runs/eco_throttle.rst`). Its patch, scripts and
sign-off configuration are those of commit d52b058, and the frozen RTL and
scripts of release 1.0 are unchanged, so `make` still builds release 1.0.
The tile is not touched.

| Configuration | Verdict | Frozen against release 1.0 |
|---|---|---|
| `baroque_iq_eco` | `SIGNOFF OPEN`: **not signed off**, 31 checks pass and only the mutant score is open (24 of 30, the same survivors as release 1.0) | ports, pins, pin order and outline kept; no released cell moved or resized; 317 cells added, 134 removed (the swept cones), 1,938 nets rerouted, each within the ECO's own targets |

The ECO's own checks pass on its layout: scan shift through all 85 chains,
four-state reset, flat timing, the shift-mode drop, the floorplan and scan
targets, the bench on the routed netlist with the throttle's runs, and
MBIST on it. Its final netlist is proved equal to the patched RTL, and a copy
with one gate of the patch altered fails that proof.

## Targets and results

Every figure of release 1.0 comes from one `make signoff THREADS=6
SIGNOFF_ARGS=--record` on a clean checkout of commit e45d405 with `build/`
empty (`runs/final_signoff.rst`), which laid out both levels, ran the whole
sign-off at each and then the project's own checks, the mutant proofs and
the netlist simulations. The rows marked release 1.1 come from the ECO's
stages, its whole sign-off and `make eco-checks` at commit d52b058, run on
the build of that clean run (`runs/eco_throttle.rst`).
Timing is at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C) with 5% derates and
40 ps of setup and 10 ps of hold uncertainty. Figures that rest on the
payload SRAM's typical-only view are marked as estimates.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 800 MHz, setup and hold at SS, TT and FF in func, shift and capture | setup +26.8 ps (func, capture), +491.9 ps (shift) at SS; hold +8.4 ps at FF; TNS 0 everywhere | tile sign-off |
| Core clock, block | as above | setup +144.5 ps (func), +115.8 ps (capture), +746.8 ps (shift) at SS; hold +14.0 ps (func), +4.7 ps (capture), +3.2 ps (shift) at FF; TNS 0 everywhere; paths through an SRAM are estimates | block sign-off |
| Flat timing across the hierarchy | as above | all six sessions pass: setup +30.8 ps at SS (func, capture), hold +3.0 ps at FF (shift); TNS 0 | `make flat-timing` |
| Slew and capacitance | 320 ps, 23.04 fF | worst slew 260.8 ps (tile), 280.6 ps (block) at SS; no pin over either limit | sign-off electrical |
| Sustained issue rate | at least 7.0 a cycle | 7.899 (power window 8.000), the same on the routed netlists | bench `test=workload`, `make netlist-bench` |
| Head loop, cross-tile wakeup, dispatch to issue | 1, 4 and 8 cycles | 1, 4 and 8 cycles, asserted exactly, on the RTL and on the routed netlists | bench `test=chains`, `make netlist-bench` |
| Tile size | about 26,000 cells, ceiling 52,000 | 41,505 synthesized, 47,382 placed | synthesis, tile sign-off |
| Top's own size | about 18,000 cells, ceiling 36,000 | 27,288 synthesized, 45,849 placed | synthesis, block sign-off |
| Block in all | about 226,000 placed cells | 424,905 placed (8 x 47,382 + 45,849) and 8 SRAMs | both sign-offs |
| Tile utilization | 62%, near square | 61.86% at the floorplan from the netlist (stops outside 61% to 63%), 62.24% from the placed netlist after the scan swap; core 95.904 x 95.850 um | tile floorplan, `make layout-check` |
| Die | fixed at RTL freeze | tile 98.496 x 98.550 um, block 424.224 x 277.020 um (die area goals pass) | sign-off goals |
| Channels | at most 10 um | 8.64 um | `make layout-check` |
| SLVT share | at most 25% of cells per level | tile 2.1%, top 1.6% after placement | `make layout-check` |
| Scan | chains of at most 600 flops, one phase each | 9 tile chains (551), 85 block chains (554); all pass shift, capture and shift on the routed netlists with the phases made on chip | `make scan-sim` |
| Routing, DRC, LVS | clean | 0 router violations, opens, shorts and DRC violations at both levels; LVS passes | sign-off routing, drc, lvs |
| Static IR drop, VDD / VSS | 0.6% tile, 1.8% block, 3% summed at 1.25 times the power | tile 0.249% / 0.262%, block 1.252% / 1.228% (estimate); sum at 1.25 times 1.877% / 1.863% | sign-off ir |
| Shift-mode IR drop, VDD / VSS | 0.75% tile, 2.25% block | tile 0.055% / 0.056%, block 0.302% / 0.293% (estimate); sum 0.357% / 0.349% | `make shift-ir` |
| Four-state reset | no control output unknown after reset | RTL 86 checks, routed netlists 36 checks pass | `make reset-sim` |
| Coverage | 90% of lines and branches | tile 100% / 100%, block 97.8% / 95.9% | sign-off coverage |
| Mutants | 26 of 30, 14 of 20 in control | tile 27 and 17; block 24 (open) and 18 | sign-off mutants, `runs/mutants.rst` |
| MBIST | every SRAM tested, a faulty one named | 8 SRAMs pass; stuck bit and aliased words found in exactly the faulty SRAMs, on the RTL and on the routed netlist | bench `test=mbist_fault`, `make netlist-mbist` |
| Power of the workload at TT | | tile 9.80 mW, block 143.5 mW (estimate) | sign-off power |
| Sign-off | `SIGNOFF PASS` at both levels | tile `SIGNOFF PASS`; block `SIGNOFF OPEN` on mutants | `make signoff` |
| Dispatch throttle, release 1.1 | `disp_ready` low for `GAP` cycles after each take; at `GAP` 0 as release 1.0 | spacing asserted cycle by cycle at `GAP` 0 to 15; 8.000, 4.051, 2.038 and 0.512 ops a cycle at `GAP` 0, 1, 3 and 15; workload 7.899 at `GAP` 0; every released run passes; the same on the ECO's routed netlist | bench `test=apb`, `make eco-netlist-bench` |
| Core clock, release 1.1 block | as for the block | setup +124.5 ps (func), +37.6 ps (capture), +726.1 ps (shift) at SS; hold +14.1 ps (func), +15.3 ps (capture), +5.9 ps (shift) at FF; TNS 0 everywhere; flat timing as release 1.0 or better but shift setup at SS (+177.0 against +178.5) | ECO sign-off, `make eco-flat-timing` |
| Release 1.1, other figures | as for the block | slew 282.6 ps; drop 1.253% / 1.229% (estimate), shift drop 0.302% / 0.293% (estimate); 46,032 placed cells; coverage 97.9% / 96.0%; mutants 24 of 30 (open) and 19 of 20; routing, DRC and LVS clean | ECO sign-off, `make eco-shift-ir` |

## Status

Closed at this commit:

* The specification, interface, integration notes, review table and sign-off
  summary in `doc/`. The outlines are constants of the layout settings.
* The RTL of both levels at full size, frozen at commit 693eb31.
* Both levels laid out to GDS and hand-off views by `make`, with an ECO stage
  on each routed database that repairs slew on extracted wires
  (`runs/block_eco.rst`).
* The tile's sign-off (`SIGNOFF PASS`) and every check of the block's but the
  mutant score.
* The project's own checks, each seen to fail on bad inputs (`make selftest`
  on the build of the final run: 28 of 28 bad inputs caught, 9 good inputs
  pass): floorplan and scan
  targets, Vt mix, scan shift, four-state reset, flat timing, shift-mode
  drop, bump feed points, the bench on the routed netlists, and the
  equivalence check, which now holds the netlist to every value of an
  unknown in its reference (`runs/equivalence_x.rst`).
* Proofs that mutants 0, 9, 21 and 98 of the block cannot change an output
  (`make mutant-proofs`, `runs/mutant_proofs.rst`).
* Release 1.0: the tile's release run passes (28 checks), and the block's
  fails on the mutant score alone, with 30 checks passing
  (`runs/final_signoff.rst`). A second clean `make signoff` of commit
  2365e98 gave the same verdicts and figures and left `runs/signoff.csv`
  unchanged.
* Release 1.1: the dispatch throttle, specified and reviewed (review rows
  T1 to T7 in `doc/design_review.rst`), made as a functional ECO on release
  1.0's routed block by `make eco-final`, with its patch in `eco/`, its own
  sign-off configuration and frozen table, and its own checks passing
  (`runs/eco_throttle.rst`). `make handoff` writes its views into
  `build/handoff/baroque_iq_eco/`.

Open:

* The ECO's sign-off ends `SIGNOFF OPEN`, with 31 checks passing and the
  mutant score open at 24 of 30 against 26. Its mutant draw
  has the same six survivors as the released block's (rows
  `baroque_iq_eco:mutants:all` in `signoff/pending`).
* Release 1.1 keeps 37.6 ps of setup at SS in capture, against 115.8 ps in
  release 1.0, on the new path from `apb_pwrite` into the widened command.
  The worst func setup at SS went from +144.5 to +124.5 ps, on the new path
  from `disp_valid` into the gap count. Both meet their checks.
* One clean `make signoff` that builds release 1.0 and the ECO from an empty
  `build/` has not been run; the ECO's figures come from its stages on the
  build of release 1.0's clean run. A dry run (`make -n signoff`) of a fresh
  clone first stopped at two released files without a make rule, which
  commit 4213b38 gives rules; the commands it then lists reach every ECO
  stage, but they have not been run from empty. `make mutant-proofs` was
  not run on the patched RTL.
* The block's mutant score over all modules: 24 of 30 against 26
  (`runs/mutants.rst`). The sign-off command's prover left 0, 9 and 21
  undecided, again at its version 1.6d, and the project's proofs settle
  them (a row that starts with 'tool:'). 7 and 29 need more slots than a
  tile can hold, and 16 needs the scan clock in shift, both by reading. In
  the control draw, 107 stays open. By the proofs and by reading, no bench
  run that passes on both the RTL and the final netlist can catch any of the
  six, so the bar cannot be met on this draw.
* The tile is 1.6 times its size estimate at the smallest legal depth
  (`runs/window_depth.rst`), and the spine 1.5 times its own. Neither is
  padded or cut.
* Hold at FF in shift has 3.2 ps of margin at the block (3.0 ps flat).

## Using the repository

You need the sign-off command `signoff` (its verdict `SIGNOFF PASS` is the only
sign-off), the ASAP7 platform of the installed OpenROAD flow
(`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator, SymbiYosys
with Yices, the SMT solver Z3 (`z3`, for the ECO's edits), `patch` and Python 3. The synthesis, layout, simulation and equivalence
tools, their versions and the step each one runs are listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a scratch folder
if you want results outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs (below) |
| `make synth` | synthesis of both levels |
| `make tile-place`, `make top-place` | floorplan and placement of each level |
| `make tile-final`, `make top-final` | clock tree, test-mode repair, routing, the ECO stage, fill, GDS and views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off at both levels and the project's own checks; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make scan-sim`, `make reset-sim`, `make flat-timing`, `make shift-ir` | the project's own checks on the routed netlists |
| `make netlist-bench`, `make netlist-mbist` | every bench run, and the MBIST runs with and without SRAM faults, on the routed block netlist with the routed tile netlist inside |
| `make mutant-proofs` | proofs that four surviving mutants of the block cannot change an output |
| `make selftest` | the project's own checks on good inputs and on inputs broken on purpose; run it after `make scan-sim`, whose scan dumps its shift-mode drop cases read |
| `make eco-final` | release 1.1: the ECO's patched copy, its synthesis, edits, placement and routing on release 1.0's block, then the released stages to GDS and views, in `build/eco/` |
| `make signoff-eco`, `make eco-checks` | the ECO's whole sign-off, and the project's own checks on its layout |
| `make equiv-eco`, `make equiv-eco-fault` | the ECO's final netlist proved equal to the patched RTL, and a copy with one gate of the patch altered, which must fail |
| `make handoff` | the hand-off views of both levels and of the ECO's block in `build/handoff/` |
| `make model` | the Murphi models of the replay protocol (needs `rumur`; not in CI) |
| `make layout-pictures` | the layout pictures, in `build/pictures/`; `make runs-pictures` copies them into `runs/` |

`make handoff` writes, for `iq_tile`, `baroque_iq` (release 1.0) and
`baroque_iq_eco` (release 1.1, the block after the ECO) each, from the final
databases: `final.gds`, the LEF abstract, Liberty at SS, TT and FF (each
written in a session with that corner alone), the Verilog netlist
`final.v`, SPEF for each corner, and SDC for func, shift and capture,
resolved on the routed clock tree. Nothing it writes is committed.

`make ci` runs the sign-off command's lock, design, bench, coverage and
mutant checks at both levels, beside synthesis, the tile's floorplan and
global placement with its chains stitched, the floorplan and scan target
check, the Vt check, the equivalence proof of the placed tile's netlist and
the early constraint checks of both levels. On a clean clone of e45d405 with
an empty `HOME` it took 16 minutes with a whole sign-off running beside it,
and 12 minutes alone on a clone of df55c25, which changes only documents and
run records (the last landed CI run took 14). The mutant checks
of both levels are most of it, and they stay in CI, because a bench change
that loses a mutant should fail before a layout is made.

For the ECO, `make ci` applies the patch to its copy and runs the lock,
design and bench checks of `signoff/baroque_iq_eco.toml`, so that every
bench run, the throttle's sequences among them, passes on the patched RTL at
each landing (about three minutes beside the rest). The ECO's coverage and
mutants, which take about as long again as the block's own, and everything
that needs its layout (the edits, the routing, the whole sign-off and the
own checks) run in `make signoff` only, because the layout starts from
release 1.0's routed block, which CI does not build.

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `tile/` (iq_tile), `spine/` (baroque_iq and the spine units), `common/` (wrappers, APB, MBIST) |
| `models/` | the behavioural model of the payload SRAM macro, with fault injection for MBIST runs |
| `tb/` | the top-level testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing, ECO and view scripts; `flow/eco/` holds the functional ECO's edits, placement, repair and make rules |
| `scripts/` | the project's own checks (targets, Vt mix, scan shift, reset, flat timing, shift-mode drop, bump feed points, netlist simulations, mutant proofs) |
| `tests/` | the reset testbench and the self-tests of the own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, interface, design review, integration notes and sign-off summary |
| `eco/` | the RTL and bench changes of the dispatch throttle ECO, as a patch against the frozen sources |
| `runs/` | the table of runs, the run records and the layout pictures |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools |
