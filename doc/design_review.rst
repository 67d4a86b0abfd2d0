Baroque-IQ design review
========================

The block plan was checked before design work began by working concrete
cases through it against the statement of work. Each fault that could be
shown with a failing case is listed below as R1 to R12. A second pass over
the revised plan gave S1 to S4. The Murphi models of the replay protocol
later gave M1 to M3 and the epoch relation M4. The dispatch throttle of
release 1.1 was reviewed the same way before its RTL was written, against
the statement of work and the interface document, and gave T1 to T6. Its
testbench then found T7 in the RTL. The ``OVERFLOW`` bit and ``ID`` revision
of release 2.1 were reviewed in the same way, together with the plan of their
spare cells, and gave E1 to E7. E5 to E7 concern the spare cells of that ECO
alone, whose checks run at commit f4d555b. Release 2.2 mends three faults of
release 2.1, F1 to F3, and F4 is the question of telling it apart. Each fix
is part of the
specification. The last column names what exercises the fix in the design as
it now stands. A testbench run is named by its ``+test=`` argument, with its
seed where it has one, a check of the sign-off command by its name, and a
check of the project's own by its make target. The results of these runs are
kept in *Baroque-IQ sign-off summary*.

.. list-table::
   :header-rows: 1
   :widths: 5 35 8 30 22

   * - Id
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - R1
     - A load hits and an add reading it issues speculatively in the next
       cycle. The plan held that add's wakeup back for the whole shadow
       window, so a second add reading the first issued 11 cycles later in the
       same tile and 14 later in another, against bounds of 1 and 4. Each
       held wakeup also cost its tile an issue cycle.
     - high
     - Wakeups go out at once. Each scoreboard entry carries a load-dependence
       mask, and a miss squashes all ops whose mask holds the missed load's
       bin, however far down the chain it is.
     - ``loads`` (load chains that hit and miss, a miss sweep over every
       tag and bin), ``chains`` (latency bounds), ``make model``
   * - R2
     - A load takes its address from another load and issues speculatively
       with a stale address. The first load misses and the second is
       squashed, but its pipe also reports a miss and a fill for it, and the
       fill wakes its consumers with stale data before it is replayed.
     - high
     - A load does not issue while a source is speculative, so loads are not
       squashed and all misses and fills are for real accesses. Such loads wait
       for confirmation, which is an exception to the latency bounds.
     - ``loads`` (load-to-load chains, a load on a speculative source),
       ``make model``
   * - R3
     - Sixty-four ops are sent to one tile, all waiting on a missed register.
       The windows fill after 48 ops while 13 slots are still free, so ops 49
       to 61 reach a full W0 and are lost (29 ops at depth 8).
     - high
     - The crossbar also needs a W0 credit for the tile. Each tile has
       ``WINDOW_DEPTH`` credits, returned as W0 entries leave.
     - ``one_tile``, ``slot_bound``
   * - R4
     - Three ready loads in one group go to three tiles and issue in one
       cycle. Two pipes can report only two misses at the fixed time, so the
       third miss comes late and finds its dependents already confirmed.
     - high
     - Loads go only to tiles 3 and 7, whose ports feed pipes 0 and 1. A load
       for another tile is a recorded protocol error.
     - ``apb`` (load protocol errors)
   * - R5
     - A W0 head reads the destination of an op selected in the same cycle.
       The scoreboard still shows it unready, so it moves behind an unready op
       in W1 and then waits for a fill instead of issuing next cycle.
     - medium
     - A head whose source is being woken in this cycle, by the local select,
       an arriving wakeup or a fill, stays where it is.
     - ``chains`` (heads woken by the local select and on every wakeup
       lane), ``loads`` (a head woken by a fill), ``make model``
   * - R6
     - A shift ends with the phase ring on phase 2, so that phase stays high.
       When ``scan_en`` rises again the multiplexer of tile pair 2 switches
       from a low ``clk`` to a high phase, and all flops of the pair see an
       extra edge.
     - high
     - Each phase is ``scan_clk`` through a clock gate enabled by its ring bit,
       so all phases are low while ``scan_clk`` is low. The ring loads phase
       0 while ``scan_en`` is low, and the phases are generated clocks with
       edge lists.
     - ``make scan-sim`` (shift, capture and shift again on both routed
       levels), sign-off ``clocks`` and ``slack`` in shift mode
   * - R7
     - The APB flops need ``pclk`` in functional mode and phase 4 in shift,
       but the five multiplexers choose only between the phases and ``clk``.
       The ring flops also have no clock outside shift.
     - medium
     - A sixth multiplexer gives the APB domain ``pclk``, the phase in shift
       and ``clk`` in capture, so capture runs on the core clock alone.
       ``scan_clk`` is declared in all modes.
     - sign-off ``constrained`` at both levels in all three modes,
       ``make scan-sim``
   * - R8
     - Setup was timed only at SS and hold only at FF. An SRAM read path with
       a typical-only model into a flop with more clock skew at SS passes hold
       at FF and fails it at SS.
     - medium
     - Setup and hold are closed at both SS and FF in all modes.
     - sign-off ``corners`` and ``slack`` at both levels in all three
       modes, ``make flat-timing``
   * - R9
     - On an independent stream all W0 heads issue, the cascade never moves,
       and no window of full cascade movement exists for the peak power
       workload.
     - medium
     - The sustained run gains a cascade phase in which each op reads the
       result of an op some groups earlier in another tile. The power window
       is taken from that phase. S4 corrects the phase.
     - ``workload``, sign-off ``power`` on its window
   * - R10
     - A 75 um by 75 um tile at 62% holds 3,490 um2 of cells. The 4,500 scan
       flops take 1,640 um2, so the other cells would have to average
       0.086 um2, less than a NAND2x1. Mux and decode cells average about
       0.10 um2.
     - medium
     - The tile is sized from its placed netlist at 62%, a die of 98.496 um
       by 98.550 um at depth 8, and the block becomes about 424 um by
       266 um (277 um once R11 raised the spine).
     - ``make tile-floorplan`` (stops outside 61% to 63%),
       ``make check-targets``, ``make layout-check``
   * - R11
     - At a column cut the spine carries about 1,230 east-west wires, but a
       50 um spine with SRAMs at both edges gives only about 1,000 routable
       M4 and M6 tracks after the router's reserve.
     - high
     - The spine is 75.6 um high, with both SRAMs of a column upright at
       its north edge, so that 45 um of height stays free at every column.
     - ``make top-route`` (stops on any global route overflow), sign-off
       ``routing`` of the block
   * - R12
     - 4,500 flops on 8 chains is 563 a chain, over the planned 560. At depth
       16 a tile has about 5,200 flops, 649 a chain, over the limit of 600.
     - medium
     - ``TILE_CHAINS`` is set from the flop count at the chosen depth. At
       depth 8 the tile has 4,955 flops on 9 chains, 551 on the longest, and
       ``SCAN_CHAINS`` is 85.
     - ``make check-targets``, ``make layout-check`` (chain count and
       length), ``make scan-sim``
   * - S1
     - A miss dropped all wakeups of its bin still in flight, including that
       of another load of the same bin that hit. That load's register never
       became ready, and its dependents waited forever.
     - high
     - A wakeup that carries a load's own bin is never dropped. Only wakeups
       whose inherited mask holds the missed bin are dropped.
     - ``loads`` (a hit and a miss in one bin), ``make model``
   * - S2
     - Rename reused a register 16 cycles after its last wakeup. A squashed op
       that read that register was then replayed and read the newer value.
     - high
     - ``iss_spec``, ``iss_slot``, ``rel_valid`` and ``rel_slot`` tell the
       core when each op is final. Rename reuses a register only after all
       ops that read or write it are final.
     - ``chains`` (register reuse sequence), ``random +seed=1``,
       ``random +seed=2``, ``make model``. The reference model checks the
       reuse rule at every dispatch of every run.
   * - S3
     - The mask was read in the cycle after select, but the load rule and the
       shadow-full rule need to know before select whether a source is
       speculative.
     - medium
     - The head check reads a speculative bit (mask not empty), stored beside
       each ready bit.
     - ``loads`` (a load on a speculative source, a sweep of select around
       a bin's death)
   * - S4
     - In the cascade phase each op read a result four groups back. Issue
       kept pace with dispatch, no head moved between windows, and the power
       window understated the peak power.
     - medium
     - Reading three groups back and then four still let every op reach its
       head just as its wakeup arrived, so the cascade phase now gives each
       tile a chained op in every fourth group that waits 28 cycles. The bench
       checks overtaking and passes beyond W1 and W2 in every tile, and eight
       issues a cycle, in the power window.
     - ``workload``
   * - M1
     - An op D selected in the cycle of a miss of its bin writes its
       destination after the miss has cleared the bin's registers. The
       register turns ready with the missed bin in its mask, a dependent is
       never squashed, and it is released at the bin clear with a stale value.
     - high
     - The held write of a squashed op leaves its register not ready. D's
       replay wakes it again.
     - ``loads`` (an op selected in its load's miss cycle), ``make model``
   * - M2
     - A squashed shadow entry whose fill comes after the clear of its bin
       has its mask emptied by the clear and leaves as confirmed, with a
       release, although it was never replayed.
     - high
     - A squashed entry leaves only through its replay, never through a bin
       clear.
     - ``loads`` (a fill two epochs after the miss), ``make model``
   * - M3
     - An op selected in the last cycle of an epoch issues with ``iss_spec``
       high, but the bin clear empties its mask in the mask stage. Under the
       rule that only a non-empty mask takes a shadow entry, the op is never
       released and its slot is never freed.
     - high
     - Every op issued with ``iss_spec`` high enters the shadow buffer and
       leaves at the next exit if its mask is empty. A replay's ``iss_spec``
       is also the one seen at select.
     - ``loads`` (a sweep of select around a bin's death), ``make model``
   * - M4
     - With an epoch shorter than the miss latency plus the drop window, the
       bin clear removes the bin from a wakeup that should have been dropped,
       and its register turns ready with a stale value (pipeline model at
       E = 7).
     - medium
     - E >= M + 3, with M = 10 cycles from select to the miss at the tiles.
       E = 16 leaves three cycles spare.
     - ``make model`` (pipeline model at E = 8 and M = 5), ``loads`` (a
       missing load selected in every epoch cycle). The reference model
       checks the relation in every run.
   * - T1
     - ``GAP`` = 1 and a group taken in cycle t. The load rule of
       ``disp_ready`` said "no throttle gap is running", which at the edge
       ending cycle t is still true, so ``disp_ready`` was loaded high for
       t+1, against the throttle paragraph's low in t+1 and high in t+2.
     - high
     - The load rule is given per edge: a take in cycle c with g not 0, or a
       gap from t < c with t+g > c, holds ``disp_ready`` low for c+1.
     - ``apb`` (spacing at ``GAP`` 0, 1, 2, 3, 5, 8, 10 and 15, checked
       every cycle against the reference model)
   * - T2
     - A write of ``GAP`` = 12 is in flight when ``presetn`` falls. If the
       APB reset cleared the widened command fields while the core still
       served the request, ``GAP`` could end at 0, 4 or 8, values never
       written.
     - high
     - Address, direction, strobe and data are held from the request until
       the acknowledge returns, and the APB reset does not clear them, so
       ``GAP`` ends with its old or the written value.
     - ``reset_apb`` (an APB reset during a ``GAP`` write)
   * - T3
     - ``GAP`` goes from 0 to 2 with groups every cycle. The port-level rule
       let a group taken during the transfer use either value, so a bench
       would pass spacings of 2, 0, 2, and the start of the transfer and the
       clock of "the cycle after ``apb_pready``" were undefined.
     - medium
     - Exactly one ``clk`` edge switches the value. It lies after the
       ``pclk`` edge that first samples the access phase and at least two
       ``pclk`` cycles before the edge that samples ``apb_pready`` high.
     - ``apb`` (seven writes in mid-traffic, one switch from old to new
       asserted)
   * - T4
     - A write of 7 is in flight when ``presetn`` falls and takes effect. The
       row for the first transfer after an APB reset required it to read the
       value from before the reset, 3.
     - medium
     - The first read after an APB reset returns the value ``GAP`` holds at
       the end of the reset, the old or the written one.
     - ``reset_apb``
   * - T5
     - A write to 0x014 with ``apb_pstrb`` = 1110 while ``CORE_RESET`` is 1.
       One rule gave an error, another said that a write whose strobes miss
       bit 0 completes without error.
     - medium
     - The core-reset error takes precedence, and every write crosses to the
       core whatever its strobes.
     - ``reset_core`` (transfers to 0x014 during a core reset), ``apb``
       (all 16 strobe patterns)
   * - T6
     - Software on a part of release 1.0 finds no way to tell the releases
       apart, since ``ID`` reads the same.
     - low
     - No change of ``ID``, since release 1.1 must behave as release 1.0 at
       ``GAP`` 0. A read of 0x014 ends with an error on release 1.0 only,
       which the interface document now says.
     - ``apb`` (0x014 mapped, its neighbours unmapped)
   * - T7
     - An MBIST start arrives in the last cycle of a gap with the block
       empty. ``disp_ready`` was low because of the gap, so the drain saw the
       block empty, but ``disp_ready`` rose in the next cycle and the group
       taken then was lost in the test.
     - high
     - The drain counts the block empty only when no gap is running as well,
       so a start during a gap begins the test as on a block that became
       empty after the gap. Found by the testbench on the first RTL of the
       change.
     - ``mbist`` (starts 11 and 15 cycles after a take at ``GAP`` 15)
   * - E1
     - A second offence arrives at the edge at which a clear takes effect.
       "Set when an error arrives while ``LOAD_TILE`` is 1" would set
       ``OVERFLOW`` together with a clear that makes the same error the new
       first one.
     - high
     - The clear wins. The error becomes the new first error and
       ``OVERFLOW`` ends 0.
     - ``apb`` (a second offender from two edges before to two edges after
       a clear, offset 0 included)
   * - E2
     - A read of ``ERROR_STATUS`` is served at the edge at which
       ``OVERFLOW`` is set. The register map gave no outcome.
     - medium
     - A read returns the fields as they stood before the edge at which the
       core raises its acknowledge.
     - ``apb`` (the same sweep around a read), ``random`` seeds 1 and 2 (every
       read compared with the reference model)
   * - E3
     - Two lanes of one group offend in one cycle. Counted per lane, the
       group would set ``OVERFLOW`` by itself.
     - medium
     - A group counts as one offence, as the single error pulse of the
       dispatch register gives it.
     - ``apb`` (a group with two offending lanes leaves ``OVERFLOW`` 0)
   * - E4
     - Software cannot tell release 2.1 from 2.0, because both map the same
       registers and bit 1 reads 0 on 2.0 until an offence is lost.
     - medium
     - ``ID`` reads 0x1B0A_0002 on release 2.1. The interface document gives
       the reads that tell every release apart.
     - ``apb`` and both reset runs (every ``ID`` read)
   * - E5
     - ``ID`` is a constant of the RTL, so no register or net holds its
       value. A change of its low bits must find the term that loads the
       constant into ``prdata_q``.
     - medium
     - The read term is the D net of the ``prdata_q`` bits that only ``ID``
       sets, found by its function. Bit 0 takes it inverted through a spare
       ``NOR2x1`` and bit 1 through a spare ``OR3x1``.
     - ``make equiv-eco``, sign-off ``equiv`` and ``rtl`` of
       ``baroque_iq_eco``
   * - E6
     - A spare flop has QN alone, and its QN already drives the next flop of
       its scan chain through a hold buffer. Moving the chain to a true
       output would change its phase.
     - medium
     - The new logic is written for QN and adds loads to the chain's net.
       CLK, SE and SI stay as they are.
     - ``make eco-scan-sim``, ``make eco-reset-sim``
   * - E7
     - The D input of ``ack_data_q[1]`` comes through a hold buffer, and the
       new ``AO32x1`` after it opens a second path from ``serve`` that the
       buffer does not cover.
     - low
     - The hold slack of the new path is read at FF in every mode before the
       change is accepted. A hold buffer, if needed, is a spare ``BUFx2``.
     - ``make eco-timing``, sign-off ``slack`` of ``baroque_iq_eco``
   * - F1
     - Op P, not a load, is selected with ``iss_spec`` high in the cycle in
       which a miss is applied, so its bypass is cut. D, whose only pending
       source is P's result, is the W0 head in that cycle. The move logic
       counted P as waking D, so D stayed at W0 for the held write and the
       ready op Y behind it issued two cycles late.
     - medium
     - The wake match of each candidate producer carries the cut term of the
       issue register, so D moves on and Y issues in the next cycle.
     - ``chains,bypass_cut_move`` (tiles 2 and 5), and for the replay head as
       producer ``chains,bypass_cut_move,replay_wakes_head``
   * - F2
     - A squashed op waits in the shadow buffer until its load's fill, which
       has no latest time, while every op that enters W0 advances the 8-bit
       age. After a stream of 400 ops the modulo-256 compare ordered the
       waiting replay behind younger window heads, and in the bench it issued
       119 cycles after its fill. The shadow buffer's age-order matrix was
       written with the same compare.
     - high
     - The span hold: a tile returns no W0 credit while any live op is 96 or
       more entries behind the next age, so two live ages differ by less
       than 128 and every compare is exact.
     - ``slot_bound,replay_age_wrap,span_hold_head`` (each of the eight
       tiles, behind a squashed op and behind an unready head)
   * - F3
     - The shift constraints put every scan port from 8 x ``TILE_CHAINS`` up
       on phase 4, so the APB domain's chain was timed against the mean
       arrival of ``shift_ph4``, the spine's tree, and its hold budget was
       checked against a later edge than the integration notes give.
     - medium
     - Each chain is timed against the phase clock created on the root of its
       clock, found from its last cell as the stitching groups chains. The
       functional constraints find the APB domain's chain the same way.
     - sign-off ``slack`` (shift, SS and FF), ``make flat-timing``
   * - F4
     - Software cannot tell release 2.2 from 2.1, since both map the same
       registers and read the same ``ID``.
     - low
     - No change of ``ID``. Release 2.2 changes no register and no rule that
       software or rename keeps. It differs from 2.1 only in the order and
       timing of issue in the cases of F1 and F2, and the interface document
       says so.
     - ``apb`` (every ``ID`` read)

Smaller points were settled at the first review and are part of the
specification. An MBIST start drops ``disp_ready`` and waits for the block to
drain. A bench sequence that starts MBIST at every offset behind a dispatch
later showed that the drain missed an op in a tile's input register for one
cycle, and the drain monitor now counts it (``mbist``). The replay head
competes by age with the winning window head (``loads``). A fill clears the
register's own bin (``loads``). The Murphi models have both load pipes
(``make model``). The SRAM read is budgeted at 310 ps at SS (sign-off
``slack``), and the flow's drop analysis is given resistances for M8 and M9
(sign-off ``ir``, ``make shift-ir``).
