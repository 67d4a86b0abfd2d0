Replay protocol models
======================

``make model`` checks two Murphi models of the speculative wakeup and replay
protocol at two tiles, two windows of two entries, four registers and both
load pipes, with three ops. Both pass.

.. list-table::
   :header-rows: 1

   * - Model
     - States
     - Time
   * - ``replay_messages``
     - 209,813
     - 18 s
   * - ``replay_pipeline``
     - 1,197,550
     - about 20 s

Before they passed, the models found three faults in the first wording of
the miss rule and one relation between the epoch and the miss latency.

.. list-table::
   :header-rows: 1

   * - Finding
     - Fix in the specification
   * - A squashed op's own scoreboard write, made after the miss, set its
       destination ready with the missed bin.
     - That write leaves the register not ready when its mask holds the missed
       bin.
   * - A squashed shadow entry was released by the bin clear while its fill
       was still outstanding.
     - A squashed entry leaves only through its replay.
   * - An op selected in the last cycle of an epoch, whose mask emptied at the
       clear, never entered the shadow buffer.
     - Every op issued with ``iss_spec`` enters the shadow buffer.
   * - With E = 7 and a miss latency M = 5, a stale wakeup was kept.
     - E must be at least M + 3. The design has E = 16 and M = 10.

Each fix was checked in the models. Directed tile tests at the design's
latencies showed that the tile RTL of commit c4d38c2 already had all three
fixes, and copies of the RTL with each fault put back failed those tests.
The models leave out eight tiles, full depths, three sources per op, the
dispatch path, latency bounds, reset, MBIST, scan and APB.
