Baroque-IQ integration
======================

You integrate Baroque-IQ as one hard block, ``baroque_iq``, which contains
eight instances of the hardened tile ``iq_tile`` and eight payload SRAMs
(``fakeregfile_64x64``). Dispatch enters on the west end of the block, issue
and the load pipes are on the east end, and APB, clocks, resets and test are on
the north edge. The block routes signals on M1 to M7, and M8 and M9 carry its
power grid only. Its outline, the derivation of its sizes and the budgets
referred to below are given in the specification (``specification.rst``). The
ports and protocols are given in ``interface.rst``.

Hand-off views
--------------

``make handoff`` builds all views from the routed databases of both levels
and writes them under ``build/handoff/``, one directory for each level. You
need the tile's views only if you analyse the block flat.

.. list-table::
   :header-rows: 1
   :widths: 20 25 55

   * - View
     - Levels
     - Variants
   * - GDS
     - block, tile
     - one, with the tile and SRAM layouts merged into the block
   * - LEF
     - block, tile
     - one abstract, with pins, obstructions and supply pins
   * - Liberty
     - block, tile
     - one for each corner: SS (0.63 V, 100 C), FF (0.77 V, 0 C) and TT
   * - netlist
     - block, tile
     - Verilog, after scan stitching
   * - SPEF
     - block, tile
     - parasitics extracted from the routed database
   * - SDC
     - block, tile
     - one for each mode: ``func``, ``shift`` and ``capture``

The Liberty views of the block rest on a typical-only SRAM model, derated as
the specification gives, so their SRAM paths are estimates.

Clocks and resets
-----------------

The block has three clock inputs and two reset inputs on its north edge.

.. list-table::
   :header-rows: 1
   :widths: 18 82

   * - Port
     - What the chip must provide
   * - ``clk``
     - The core clock. It clocks all flops except the APB domain in functional
       mode, and all flops in capture. The block builds its own tree from
       the pin.
   * - ``pclk``
     - The APB clock, asynchronous to ``clk``. It is used in functional mode
       only.
   * - ``scan_clk``
     - The scan clock. It drives the on-chip phase generator, which makes the
       five shift phases. It runs in shift, plus one pulse with ``scan_en``
       low to load the phase ring (see Scan).
   * - ``rst_n``
     - Core reset, active low, asynchronous. Assert it together with rename
       and the load pipes, because ops in flight are lost.
   * - ``presetn``
     - APB reset, active low, asynchronous. It may be asserted on its own.

No clock is divided or generated at the boundary. The shift phases are made
inside the block, and each scan port is timed against the phase of its chain.
Either reset may be asserted alone, and the other domain keeps running. The
minimum reset lengths are given in ``interface.rst``.

Scan
----

The block is full scan. Its ports are ``test_mode``, ``scan_en``,
``scan_in[SCAN_CHAINS-1:0]`` and ``scan_out[SCAN_CHAINS-1:0]``. ``test_mode``
is static, high in both test modes.

.. list-table::
   :header-rows: 1
   :widths: 20 15 15 50

   * - Mode
     - ``test_mode``
     - ``scan_en``
     - Clocks the tester gives
   * - ``func``
     - 0
     - 0
     - ``clk`` and ``pclk``
   * - ``shift``
     - 1
     - 1
     - ``scan_clk`` only, at the shift rate
   * - ``capture``
     - 1
     - 0
     - ``clk`` only

The tester must keep these rules.

* ``scan_en`` is changed only while all clocks are stopped low. The clock
  multiplexers switch on ``scan_en``, and this rule keeps them from
  glitching.
* One shift cycle is five ``scan_clk`` periods, in which tile pairs 0 to 3 and
  then the spine shift once each. Chain bit ranges and their phases are
  listed in the specification.
* Before the first shift, and after a shift that did not end after a whole
  multiple of five ``scan_clk`` pulses, give one ``scan_clk`` pulse with
  ``scan_en`` low. This loads phase 0 into the ring.
* Each chain inverts between flops, because the kit's scan flops give QN
  only. Patterns must allow for the inversion.

Payload SRAM contents are not kept through a shift.

Bumps and supply
----------------

The block has one supply, VDD and VSS, which also feeds the SRAMs. It is fed
from a bump array at 50 um pitch over the whole block, alternating VDD and
VSS, and the block's M9 mesh is drawn to land on those bumps. Place the chip's
bump array over the block at that pitch and with that alternation. The block's
static drop budget is counted from the bumps, so the chip's own drop above the
bumps is outside it.

Obligations of the core
-----------------------

The block relies on rename, the load pipes and the core's retirement to keep
the rules below. It does not check them, except the load tile, which it
records. The testbench asserts all of them.

.. list-table::
   :header-rows: 1
   :widths: 25 75

   * - Unit
     - Rule
   * - rename
     - Reuse a physical register only after all ops that read or write it
       are final, and no sooner than ``REUSE_CYCLES`` cycles after its last
       wakeup or fill, as ``interface.rst`` defines them.
   * - rename
     - Dispatch loads only to tiles 3 and 7. A load for another tile is issued
       as an ordinary op and recorded in ``ERROR_STATUS``.
   * - retirement
     - Retire an op only when it is final, that is at an issue with
       ``iss_spec`` low or at its release on ``rel_valid`` and ``rel_slot``.
       Treat an op issued with ``iss_replay`` high as replacing its earlier
       issue.
   * - load pipes
     - Report a miss exactly ``LOAD_MISS_CYCLES`` cycles after the load was
       on port 3 (pipe 0) or port 7 (pipe 1), and at no other time. Report the
       fill at least one cycle after the miss. At most one miss and one fill a
       pipe a cycle.
   * - MBIST
     - Keep delivering fills while MBIST drains, because the test starts only
       when all waiting ops have issued.

Status of sign-off
------------------

This section is filled from ``signoff/pending`` and from the last run of
``make signoff`` for each level, with the best figure and the cause of each
open item. Until it is filled, treat both levels as not signed off.
