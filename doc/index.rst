Baroque-IQ
==========

Baroque-IQ is the issue scheduler of one core of a server processor, built in
ASAP7 for an 800 MHz core clock. These documents specify it and tell you how
to integrate it.

* `Specification <specification.rst>`_ gives the design, its pipeline,
  speculation and replay, clocking, floorplan, power grid, budgets and
  verification.
* `Interface <interface.rst>`_ gives the block and tile ports, the protocols,
  the APB register map and the outcome wherever requests meet.
* `Integration <integration.rst>`_ tells you how to place and connect the
  block, its pins, budgets, clocks, resets, supply, scan and MBIST.
* `Sign-off summary <signoff_summary.rst>`_ sets the sign-off results of the
  tile and the block side by side and names the run behind each figure.
* `Design review <design_review.rst>`_ lists the faults found in review of the
  plan and their fixes.
