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

![Routed block](runs/baroque_iq_route.png)

The block is **not signed off**. The tile passed every check of the sign-off
command in its whole run but ``record``, which then had no row to compare
with. The block's whole run is in `runs/block_signoff_first.rst`, and the
status below says what is closed and what is open. RTL is frozen at commit
693eb31.

## Targets and results

Figures come from the runs named in the last column: the tile as laid out
by the flow of commit c2c810a and the block as laid out by the flow of
commit 4dfa1fa, both with the RTL and bench of commit 693eb31, unless a row
says otherwise. Timing is at SS (0.63 V, 100 C) and FF with 5%
derates and 40 ps / 10 ps uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock, tile | 800 MHz, setup and hold at SS and FF in func, shift and capture | setup +26.8 ps (func, capture), +491.9 ps (shift); hold +8.4 ps at FF; no endpoint misses | whole `signoff run signoff/iq_tile.toml` (`runs/tile_signoff_second.rst`) |
| Core clock, block | as above | setup +144.6 ps (func), +113.3 ps (capture), +748.9 ps (shift) at SS; hold +3.4 ps (shift), +7.4 ps (capture), +13.6 ps (func) at FF; TNS 0; 5 data pins over the 320 ps slew limit at SS (open) | whole `signoff run signoff/baroque_iq.toml` (`runs/block_signoff_first.rst`) |
| Flat timing across the hierarchy | as above | all six mode and corner sessions pass: func setup +30.8 ps SS, hold +11.7 ps FF; shift setup +173.7 ps SS, hold +5.6 ps FF; capture setup +30.8 ps SS, hold +8.2 ps FF; TNS 0 | `scripts/flat_timing.py --level block --top-build build/top2` (the flow of 4dfa1fa) |
| Sustained issue rate | at least 7.0 a cycle | 7.899 (power window 8.000) | bench run `test=workload` |
| One-cycle loop, 4-cycle wakeup, 8-cycle dispatch to issue | asserted by the bench | asserted, all ten runs pass on the RTL and on both netlists of each level | sign-off bench and gatesim checks |
| Tile size | about 26,000 cells, ceiling 52,000 | 41,505 synthesized at `WINDOW_DEPTH` 8, 47,382 placed | `make synth`, tile sign-off |
| Top's own size | about 18,000 cells, ceiling 36,000 | 27,304 synthesized, 45,760 placed | `make synth`, block flow report |
| Tile utilization | 62%, near square | 61.86% of the core from the netlist, core 95.904 x 95.850 um | `scripts/check_targets.py` |
| Channels | at most 10 um | 8.64 um | `scripts/check_targets.py top` |
| Die | fixed at RTL freeze | tile 98.496 x 98.550 um, block 424.224 x 277.020 um | floorplans |
| SLVT share | at most 25% of cells per level | tile 1.5% placed, 2.5% routed; top 0.6% | `scripts/vt_mix.py` |
| Scan | chains of at most 600 flops, one phase each | 9 tile chains (551), 85 block chains (554), all pass shift, capture and shift again on the routed netlists (block of 445fdef) | `make scan-sim` |
| Routing | no violations | tile and block: 0 router violations, 0 overflow, 0 antenna nets | route stages, sign-off routing check |
| Static IR drop | 0.6% tile, 1.8% block, at the workload's power | tile 0.262%; block passes, fed under the bumps, with each tile at its own run's 9.80 mW and each SRAM at its Liberty power plus 1.5 mW | sign-off ir check |
| Shift-mode IR drop | 0.75% tile, 2.25% block | tile 0.056%, block 0.302% (block of 445fdef) | `make shift-ir` |
| Four-state reset | no control output unknown after reset | RTL 86 checks, routed netlists 36 checks pass | `make reset-sim` (RTL), `scripts/reset_sim.py` on the routed netlists of the flow of 4dfa1fa |
| Coverage | 90% of lines and branches | 100% and 100% at both levels | sign-off coverage check, in CI |
| Mutants | 85% of 30, 70% of 20 in control | tile 90% and 85%; block 77% (open) and 90% | sign-off mutant check |
| Sign-off | `SIGNOFF PASS` at both levels | tile: all checks pass but `record` (since recorded); block: `SIGNOFF FAIL`, 27 checks pass, electrical and levels fail, mutants open | `runs/block_signoff_first.rst` |

## Status

Closed at this commit:

* The specification, interface and review table in `doc/`, with the
  outlines that 62% tile utilization gives and their derivation.
* The RTL of both levels at full size, frozen at commit 693eb31, with
  `WINDOW_DEPTH` 8, `TILE_CHAINS` 9 and `SCAN_CHAINS` 85. The last change
  closed a race between an MBIST start and a dispatch (`runs/mbist_race.rst`).
* The Murphi models of the replay protocol (`make model`), which pass.
* The testbench: ten runs pass on the RTL, on the synthesized and on the
  routed netlists of both levels.
* Both levels routed to GDS with no router, antenna or DRC violation, and
  their hand-off views (LEF and Liberty for each corner, each written in a
  session with that corner alone, netlist, SPEF, SDC).
* The tile passes every check of the sign-off command but `record`.
* The project's own checks, each seen to fail on bad inputs (`make
  selftest`, 23 of 23 bad inputs caught): floorplan and scan targets, Vt mix,
  scan shift, four-state reset, flat timing, shift-mode drop and bump feed
  points.

Open, each with its figure in `signoff/pending` or above:

* The block's second whole run (layout of the flow of 4dfa1fa) passed lock,
  rebuilt, size, placement, design, structure, grid, crossings, rtl, equiv,
  lvs, parasitics, slack, corners, bench, macros, gatesim, coverage,
  routing, power, ir, exceptions, clocks, constrained and sdc, and left
  drc and goals (27 checks), and left `mutants` open. It failed
  `electrical` on 5 slew pins at SS (worst 388 ps against 320), which need
  an ECO stage on the routed database, and `levels`, because the tile's last
  whole report failed on `record` alone. It wrote the block's 24 figures to
  `runs/signoff.csv`.
* The block's mutant score is 23 of 30 over all modules, below the bar of
  26. None of the seven survivors can be caught by a bench run
  (`runs/mutants.rst`).
* The tile needs one more whole run, now that `runs/signoff.csv` has its
  row, for the block's `levels` check to pass.
* The tile is 1.6 times its size estimate at the smallest legal depth, which
  `runs/window_depth.rst` explains, and the spine is 1.5 times its own.

## Using the repository

You need the sign-off command `signoff` (its verdict `SIGNOFF PASS` is the only
sign-off), the ASAP7 platform of the installed OpenROAD flow
(`FLOW_HOME`, default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator and
Python 3. The synthesis, layout, simulation and equivalence tools, their
versions and the step each one runs are listed in [tools/README.rst](tools/README.rst).
Make `build/` a link to a scratch folder if you want results outside the
checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench, coverage and mutant checks at both levels, beside synthesis, the tile's floorplan and global placement with chains stitched, the floorplan and scan target check, the Vt check, the equivalence proof of the placed tile's netlist and the early constraint checks of both levels |
| `make synth` | synthesis of both levels |
| `make tile-place`, `make top-place` | floorplan and placement of each level |
| `make tile-final`, `make top-final` | clock tree, test-mode repair, routing, fill, GDS and views |
| `make signoff` | every level from a clean checkout to GDS, the whole sign-off at both levels and the project's own checks |
| `make scan-sim`, `make reset-sim`, `make flat-timing`, `make shift-ir` | the project's own checks on the routed netlists |
| `make selftest` | the project's own checks on good inputs and on inputs broken on purpose |
| `make handoff` | the hand-off views of both levels in `build/handoff/` |
| `make model` | the Murphi models of the replay protocol (needs `rumur`; not in CI) |
| `make layout-pictures` | the pictures in `runs/` |

| Folder | Contents |
|---|---|
| `rtl/` | the RTL: `tile/` (iq_tile), `spine/` (baroque_iq and the spine units), `common/` (wrappers, APB, MBIST) |
| `models/` | the behavioural model of the payload SRAM macro |
| `tb/` | the top-level testbench and its reference model |
| `model/` | the Murphi models |
| `constraints/` | SDC by level and mode |
| `flow/` | floorplan, power grid, scan, placement, clock tree, routing and view scripts |
| `scripts/` | the project's own checks (targets, Vt mix, scan shift, reset, flat timing, shift-mode drop, bump feed points) |
| `tests/` | the reset testbench and the self-tests of the own checks |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the table of runs, the run records and the layout pictures |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools |
