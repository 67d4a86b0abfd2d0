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

![Placed block](runs/baroque_iq_place.png)

The block is **not signed off**. Both levels are placed on their designed
floorplans and the tile is routed; the status below says what is closed and
what is open.

## Targets and results

Figures come from the runs named in the last column, made on commit a626d04
or its flow scripts unless a row says otherwise. Timing is in functional mode
unless stated, at SS (0.63 V, 100 C) and FF with 5% derates and 40 ps / 10 ps
uncertainty.

| Target | Specification | Measured | Run |
|---|---|---|---|
| Core clock | 800 MHz, setup and hold at SS and FF in func, shift and capture | tile: setup +18.0 ps, hold +4.6 ps, all three modes, sign-off timing checks PASS; block: functional mode passes (+167 ps, +2.5 ps), shift hold -66 ps and capture setup -27 ps open | `signoff run signoff/iq_tile.toml --only slack,electrical,clocks` on the routed tile |
| Sustained issue rate | at least 7.0 a cycle | 7.899 (power window 8.000) | bench run `test=workload` |
| One-cycle loop, 4-cycle wakeup, 8-cycle dispatch to issue | asserted by the bench | asserted, all ten runs pass | sign-off bench check at both levels |
| Tile size | about 26,000 cells, ceiling 52,000 | 41,505 synthesized at `WINDOW_DEPTH` 8, 48,671 placed | `make synth`, tile flow |
| Top's own size | about 18,000 cells, ceiling 36,000 | 27,249 synthesized, 42,892 placed after routing | `make synth`, block flow |
| Tile utilization | 62%, near square | 61.89% of the core from the netlist, core 95.904 x 95.850 um; 67.4% of the rows after routing | `scripts/check_targets.py`, tile report |
| Channels | at most 10 um | 8.64 um | `scripts/check_targets.py top` |
| Die | fixed at RTL freeze (not yet) | 424.224 x 266.220 um | block floorplan |
| SLVT share | at most 25% of cells per level | tile 2.5%, top 1.3% | `scripts/vt_mix.py` on the routed DEFs |
| Scan | chains of at most 600 flops, one phase each | 9 tile chains (551), 85 block chains (554), all shift, capture and shift again | `scripts/check_targets.py`, `make scan-sim` |
| Tile routing | no violations | 0 router violations, 0 overflow | tile route stage |
| Block routing | no violations | 6,331 router violations at the SRAM pin rows, 0 overflow | block route stage (open, `runs/block_route.rst`) |
| Placed timing | within 5% of the period (-62 ps) | tile +71.8 ps, block +91.7 ps | placement stages, ideal clocks |
| Static IR drop | 0.6% tile, 1.8% block, at the workload's power | block 2.65% VDD, 2.58% VSS, spine cells only (flow's own estimate) | block report stage (open) |
| Mutants | 85% of 30, 70% of 20 in control | tile 57% and 80%, block 67% and 55% | sign-off mutant check (open) |
| Sign-off | `SIGNOFF PASS` at both levels | not reached | |

## Status

Closed at this commit:

* The specification, interface and review table in `doc/`, including the
  release ports (`iss_spec`, `iss_slot`, `rel_valid`, `rel_slot`) that settle
  register reuse after a replay.
* The RTL of both levels at full size, with `WINDOW_DEPTH` 8, `TILE_CHAINS` 9
  and `SCAN_CHAINS` 85.
* The Murphi models of the replay protocol (`make model`), which pass.
* The testbench: ten runs pass on the RTL in Verilator and in the simulator.
* Both levels placed on their designed floorplans within 5% of the period,
  the tile routed to GDS with its views, the block routed with violations.
* The scan shift, four-state reset and flat timing scripts (the last on the
  tile alone).

Open, each with its figure in `signoff/pending` or above:

* Mutant scores at both levels are below the bars, and the bench is being
  extended for the survivors (`runs/mutants.rst`).
* The block has 6,331 router violations at the SRAM pin rows, which the
  SRAMs' quarter turn causes, and misses shift hold and capture setup. It is
  not yet flat-timed or signed off.
* The block's IR-drop estimate (2.65%, spine cells only) exceeds its 1.8%
  share.
* A bench probe saw an MBIST start close behind a dispatch lose two payloads
  (`mbist_dispatch_race` in `signoff/pending`).
* No whole `signoff run` has passed at either level. RTL is not frozen, so
  the outline is not fixed and coverage does not run in CI yet.
* The tile is 1.6 times its size estimate at the smallest legal depth, which
  `runs/window_depth.rst` explains.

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
| `make ci` | the test command that CI runs: the sign-off command's lock, design, bench and mutant checks at both levels, synthesis, the tile's floorplan and global placement with chains stitched, the floorplan and scan target check, the Vt check, the equivalence proof of the placed tile's netlist and the early constraint checks of both levels |
| `make synth` | synthesis of both levels |
| `make tile-place`, `make top-place` | floorplan and placement of each level |
| `make tile-final`, `make top-final` | clock tree, routing, fill, GDS and views |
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
| `scripts/` | the project's own checks (targets, Vt mix, scan shift, reset, flat timing) |
| `signoff/` | the sign-off configuration, the specification's limits and the open items |
| `doc/` | the specification, interface, design review and integration notes |
| `runs/` | the table of runs, the run records and the layout pictures |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools |
