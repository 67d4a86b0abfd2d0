Proofs of the surviving mutants
===============================

The third mutant run of the block left five survivors that were read as
equivalent. Each was given a proof of its own with ``make mutant-proofs``,
which runs ``scripts/mutant_proofs.py``. The script writes a mutant copy of the
module into ``build/mutant_proofs`` by a text patch of the committed RTL. The
patch reproduces the change in the sign-off command's mutant netlist
(``build/signoff/baroque_iq/mutants/mutated.v``). The script then proves the copy
against the RTL and prints one verdict per case. It exits non-zero unless every
case ends as expected, and a proof that runs out of time counts as a failure.

.. code-block:: sh

   python3 scripts/mutant_proofs.py --out build/h2/mutant_proofs

The exact mutations
-------------------

.. list-table::
   :header-rows: 1

   * - Mutant
     - Place in the mutant netlist
     - Change
   * - 0
     - ``u_tile1.g_window[3].u_window``, ``iq_window.v`` line 32
     - ``{count_q[3:1], 1'b0} <= 1`` in place of ``count_q <= 1``
   * - 9
     - ``u_broadcast``, ``iq_broadcast.v`` line 24
     - the reset condition of ``clr_valid`` tied low, so ``clr_valid`` takes
       ``clear_valid`` in reset too
   * - 21
     - ``u_tile5.u_shadow.older_q``, ``iq_shadow.v`` line 177
     - lane 0 of the row-1 write of ``~enter_older[1]`` tied low. The write
       enables lane 15 only, and the mutated net has no load in the mutant
       netlist.
   * - 98
     - ``u_tile6.u_shadow.entry_mask[8]``, ``iq_shadow.v`` line 136
     - the enable of the update write (``!enter_hit & update_hit``) tied high.
       Synthesis orders the writes enter, update and decay, and the decay
       write, which is last, still wins when neither hit is set.
   * - 107
     - ``u_apb_regs.command_select_q``, ``iq_apb_regs.v`` line 189
     - ``command_select_q`` loaded by every core access that gets no answer,
       whether the handshake is idle or not

Results
-------

.. list-table::
   :header-rows: 1

   * - Case
     - Kind of proof
     - Verdict
     - Time
   * - 0
     - equivalence of ``iq_window`` (DEPTH 8), every output from any power-up
       state
     - PROVED
     - 3 s
   * - 21
     - equivalence of ``iq_shadow``, every output from any power-up state
     - PROVED
     - 8 s
   * - 98
     - equivalence of ``iq_shadow``, every output from any power-up state
     - PROVED
     - 8 s
   * - 9, spine part
     - k-induction (depth 3) on ``baroque_iq`` with free tile outputs, both
       clock roots free
     - PROVED
     - 20 s
   * - 9, tile part
     - equivalence of ``iq_tile`` with ``clr_valid`` inverted whenever
       ``rst`` is high, every output from any power-up state
     - PROVED
     - 47 s
   * - 107
     - bounded comparison with the RTL after a joint reset of both sides,
       ``pclk`` and ``clk`` free
     - UNDECIDED (see below)
     - more than 10 min
   * - wrong lane of mutant 0 (a real change, ``count_q[1]`` tied low)
     - as for 0
     - FAILED, as expected (``head_op[0]`` differs in frame 8)
     - 5 s

Mutants 0, 21 and 98 are equal to the RTL without any reset, so no bench can
catch them. The proof of 21 holds because lane 0 of that write is never
enabled.

Mutant 9 is proved in two parts, and the step between them is an argument,
not a machine proof. The spine part shows that after the first spine clock
edge, a cycle with ``core_reset_delayed_q`` high and ``core_reset`` low always
finds ``clear_valid`` at zero. The mutant can therefore load a value other
than zero into ``clr_valid`` only at an edge that also loads 1 into every
``tile_reset``. The tile part shows that no output of a tile depends on
``clr_valid`` while ``rst`` is high. Both registers are on the spine clock, so
a tile edge sees both old values or both new values. No other module reads
``clr_valid``. The spine part failed in its base case when it was first run
without the first edge, because a power-up state can hold a stale clear
with no reset. The mutant is therefore equivalent only after one spine clock
edge, which every reset provides. The tile part reported a difference when the
inversion was applied while ``rst`` was low.

Mutant 107 stays open. With both resets as free inputs, the equivalence check
in reset mode and a bounded model check both found a difference from reset
(``apb_prdata`` at frame 86 and at solver step 75). In both traces
``core_reset`` rises and falls between two ``clk`` edges. The APB side sees
the reset and answers the waiting access, but the core does not see it, keeps
``fresh_q`` low and serves the old request while the mutant has already taken
a new ``command_select_q``. In the block ``core_reset`` is ``spine_reset``, a
flop output on the spine clock, so that trace cannot happen there. The bounded
check was repeated by hand, with the same assumptions as
``scripts/mutant_proofs/apb_miter.sv``, so that each reset is held steady
between the edges of its own clock. It reached step 81 of 120 without a
difference and was stopped at its limit of 1,700 s. A full run needs more than
the 25 minutes that the script allows each proof, so ``make mutant-proofs``
leaves 107 out and prints it as open. ``--only 107`` runs it with a longer
``--wall`` or a smaller ``--apb-depth``. Even a finished bounded run would
leave 107 open beyond its depth.

The hook of these proofs holds the mutant copy to every value of an unknown
in the original module, as the netlist check does. Cases 0, its wrong lane
and 9's tile part were run again under that rule and gave the same verdicts.

What was not run
----------------

No case was proved on the whole block with the tiles flattened. The mutant
netlist of the sign-off command was not compared directly, and the patches
were written by reading it. The check of 107 ignores metastability and any
skew between ``command_select_q`` and its read in the core domain.

Release 2.0
-----------

The throttle changes the spine, which the proof of mutant 9 joins, so
``make mutant-proofs`` ran again on the RTL frozen at commit 121c7ab. The
sign-off command's draw on that RTL holds the same survivors (0, 7, 9, 16, 21
and 29, and 98 in the control draw), with the same mutations, though
mutant 9 now lies on line 25 of ``iq_broadcast.v``.

.. list-table::
   :header-rows: 1

   * - Case
     - Verdict
     - Time
   * - 0
     - proved
     - 2 s
   * - 0, wrong lane
     - fails, as it must
     - 4 s
   * - 21
     - proved
     - 4 s
   * - 98
     - proved
     - 4 s
   * - 9, spine with the throttle (k-induction)
     - proved
     - 15 s
   * - 9, tile
     - proved
     - 35 s

The script printed ``6 passed, 0 failed`` in 64 s. Mutant 107 was left out,
as before.
