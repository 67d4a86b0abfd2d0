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

The eight tiles (blue), their pins (magenta) on the spine edge, the eight
payload SRAMs (green), the spine's cells (grey, clock buffers in cyan), its
22 spare cell groups (red) and the block's pins (yellow).

**Release 2.2** mends the tile's move check under a cut bypass and its replay
order behind wrapped ages (the span hold), times the APB domain's scan chain
on its own shift phase, holds release 2.1's `ERROR_STATUS.OVERFLOW` and `ID`
0x1B0A_0002 in its RTL, and lays both levels out again
(`runs/release_2_2.rst`). Its record is one clean `make signoff THREADS=6
SIGNOFF_ARGS=--record` of commit cd449ae on a fresh clone with an empty
`build/` and `HOME`: exit 0, tile `SIGNOFF PASS`, block `SIGNOFF OPEN` on
the mutant score alone, every own check passing. On that build the release bars (`signoff run
--release`) give tile `SIGNOFF PASS` (28) and block `SIGNOFF FAIL` on the
mutant score alone (30 passed, `record` 29 of 29). The ECO of
release 2.1 (`eco/`, `flow/eco/`, `tools/eco.mk`) is no longer built and runs
at commit f4d555b.

## Releases

| Release | Commit | Change | Verdict |
|---|---|---|---|
| 1.0 | e45d405 | the first frozen design | tile `SIGNOFF PASS`; block `SIGNOFF OPEN` on the mutant score |
| 1.1 | b6e93f4 | `DISPATCH_THROTTLE` as a functional ECO on release 1.0's block | `SIGNOFF OPEN` on the mutant score; never built from an empty `build/` |
| 2.0 | d0138ea (clean run of 9b1d988) | the throttle in the RTL, both levels laid out again with spare cells | tile `SIGNOFF PASS`; block `SIGNOFF OPEN` on the mutant score |
| 2.1 | f4d555b (clean run, exit 0) | `ERROR_STATUS.OVERFLOW` and `ID` 0x1B0A_0002, with spares in the metal layers | tile `SIGNOFF PASS`; release 2.0's block and the ECO `SIGNOFF OPEN` on the mutant score, `[frozen]` within its targets |
| 2.2 | cd449ae (clean run, exit 0) | the tile's move and replay-order faults, the span hold, the APB chain's shift phase; both levels laid out again | tile `SIGNOFF PASS`, also at the release bars; block `SIGNOFF OPEN` on the mutant score, its release bars refused on that score alone |

Software tells the releases apart by `ID` and a read of 0x014, as
`doc/interface.rst` gives. Every release's block ends open on the same six
surviving mutants (24 of 30 caught against 26), whose causes stand in
`signoff/pending`.

## Targets and results

Timing is at SS (0.63 V, 100 C), TT and FF (0.77 V, 0 C) with 5% derates and
40 ps of setup and 10 ps of hold uncertainty. Figures resting on the payload
SRAM's typical-only view are estimates. All figures are from release 2.2's
clean run of commit cd449ae, those in parentheses from release 2.0's
(`runs/signoff_release_2_0.rst`).

| Target | Specification | Release 2.2 (release 2.0) |
|---|---|---|
| Core clock, tile | 800 MHz in func, shift and capture at SS, TT, FF | setup +11.4 (+9.3) ps at SS (func, capture), hold +8.6 (+7.9) ps at FF; TNS 0 |
| Core clock, block | as above | setup +85.8 (+141.8) ps func, +85.5 (+138.2) capture, +990.5 (+901.6) shift at SS; hold +9.2 (+16.6), +7.6 (+4.6), +10.3 (+6.4) ps at FF; TNS 0 |
| Flat timing across the hierarchy | as above | setup +75.1 (+45.4) ps at SS, hold +5.7 (+4.4) ps at FF; all six sessions pass |
| Sustained issue rate | at least 7.0 a cycle | 7.899, the same on the routed netlists |
| Tile, top and block size | about 26,000, 18,000 and 226,000 placed cells | 46,634, 45,253 and 418,325 without spares |
| Spare cells | within about 20 um of every cell, at most 2% | tile 0.42%, spine 1.06%, none used |
| Scan | chains of at most 600 flops, one phase each | 85 block chains (559), all pass shift, capture and shift on the routed netlists |
| Routing, DRC, LVS | clean | 0 router violations; DRC and LVS pass |
| Static IR drop | 0.6% tile, 1.8% block | tile 0.241% / 0.247% (VDD / VSS); block 1.253% on the worse rail (1.255%), estimate |
| Power of the workload at TT | | tile 9.89 mW, block 144.1 mW (144.4), estimate |
| Shift-mode IR drop | 0.75% tile, 2.25% block | tile 0.043%, block 0.303% / 0.295% |
| Coverage | 90% of lines and branches | tile 100% / 100%, block 97.9% / 96.1% |
| Mutants | 26 of 30, 14 of 20 in control | tile 29 and 18; block 24 (open) and 19 |
| Sign-off | `SIGNOFF PASS` at every level | tile `SIGNOFF PASS`; block `SIGNOFF OPEN` on mutants |

What is closed and open, with every figure of each release, is in
`doc/signoff_summary.rst`.

## Building

You need the sign-off command `signoff` (only its `SIGNOFF PASS` is a
sign-off), the ASAP7 platform of the installed OpenROAD flow (`FLOW_HOME`,
default `/opt/orfs/flow`), OpenROAD, KLayout, Verilator, SymbiYosys with
Yices and Python 3. The synthesis, layout, simulation and
equivalence tools, their versions and the step each runs are listed in
[tools/README.rst](tools/README.rst). Make `build/` a link to a scratch
folder to keep results outside the checkout.

| Command | What it does |
|---|---|
| `make ci` | the test command that CI runs: lock, design, bench, coverage and mutants of both levels, and the tile's flow to global placement with its checks |
| `make signoff` | both levels from a clean checkout to GDS, every sign-off and the project's own checks; `SIGNOFF_ARGS=--record` writes the figures to `runs/signoff.csv` |
| `make tile-final`, `make top-final` | release 2.2's levels to GDS and views |
| `make handoff` | GDS, LEF, Liberty by corner, netlist, SPEF and SDC by mode of the tile and the block, in `build/handoff/` |
| `make selftest` | the own checks on good inputs and on inputs broken on purpose |

| Folder | Contents |
|---|---|
| `rtl/`, `models/`, `tb/` | release 2.2's RTL, the SRAM model, the testbench and reference model |
| `eco/` | the patch of release 2.1, applied by its ECO at commit f4d555b |
| `constraints/` | SDC by level and mode |
| `flow/` | layout scripts by level; `flow/eco/` release 2.1's spare-cell ECO (commit f4d555b) |
| `scripts/`, `tests/` | the project's own checks and their self-tests |
| `signoff/` | sign-off configurations, the specification's limits and the open items |
| `doc/` | specification, interface, design review, integration notes and sign-off summary |
| `runs/` | run records, `runs.rst` and the pictures |
| `tools/` | everything specific to the team's synthesis, layout, simulation and equivalence tools |
