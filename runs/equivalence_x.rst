Unknowns in the equivalence reference
=====================================

The equivalence check proves a netlist against a reference that is written
from the RTL on every run. The tile's reference held an unknown constant, and
the check then let every unknown of the reference match any value of the
netlist. A proof under that rule can pass a netlist that differs from the RTL
wherever the reference is unknown.

The unknowns come from the way the reference is written, not from the RTL.
The window count (``count_q`` in ``rtl/tile/iq_window.v``) is loaded by two
branches, one for a push alone and one for a pop alone, and holds otherwise.
The reference turns the hold into an enable of the register and leaves the
data multiplexer unknown where neither branch is taken. The enable is then
low, so the unknown never reaches the register. The same form appears with an
explicit ``else`` that assigns the register to itself. Every x in both
references is of this kind: four in the tile (one for each window) and 17 in
the block (the eight credit counters, the MBIST controller and the register
interface).

The check now requires the netlist to agree at every value of an unknown in
the reference, and it prints how many unknowns the reference holds. The RTL
is unchanged. A netlist with the count's hold altered fails the check, and
the self-test holds that case (``equiv_count_hold``, bit 0 of window 0's
count turns over where push and pop agree) beside the routed tile netlist as
its good input. The tool log excerpts are in ``tools/equiv_x_log.txt``.

.. list-table::
   :header-rows: 1

   * - Netlist
     - Reference
     - Before (unknowns match anything)
     - After (unknowns at every value)
   * - tile, synthesized
     - RTL
     - pass, 26 s
     - pass, 23 s
   * - tile, routed
     - RTL
     - not run
     - pass, 29 s
   * - tile, routed, count bit 0 turns over in hold
     - RTL
     - fail, 137 s
     - fail, 147 s
   * - tile, routed
     - RTL copy that writes x into the count's hold
     - pass, 31 s
     - no answer after 560 s (fails)
   * - block, synthesized
     - RTL
     - not run
     - pass, 17 s
   * - block, routed
     - RTL
     - not run
     - pass, 22 s

The altered netlist failed under both rules, because the unknowns lie behind
the enable and the old rule could not hide the change. The difference shows
only where an unknown reaches a register. Against an RTL copy that writes x
into the count's hold, the old rule passed the unchanged netlist, while the
new rule gave no answer within its 600 s budget. No answer counts as a
failure, but that case is too slow for the self-test and is not in it.

The routed tile netlist predates the last synthesis of the tile by ten
minutes, and the block runs used a copy of the synthesis folder taken during
this run. The whole self-test was not run, only its two new cases.
