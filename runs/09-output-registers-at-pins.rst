Output registers at their pins
==============================

Run 06 left the replay port's output registers where global placement had put
them, near the bank channels, and the wire to the west pins took most of the
319 ps that the 590 ps output budget leaves. The chain stage now moves every
register that drives a miss or replay output through buffers and inverters
alone, together with those buffers and inverters, next to its pin before the
chains are stitched, and legalization spreads them along the rows by the west
edge. The run started from the global placement of run 06 and ran through
setup repair at 3 threads.

A first version moved the input registers and their fan-out buffers as well
(1,558 cells). It pulled the miss port's key buffers away from the lookup and
was narrowed to the outputs (1,118 cells).

.. list-table::
   :header-rows: 1

   * - Path
     - Run 06
     - Run 09
   * - ``u_replay.replay_tuser`` to ``replay_tuser``
     - -56.7 ps
     - -12.0 ps (into the register)
   * - ``u_replay.replay_tvalid`` to ``replay_tvalid``
     - not in the worst ten
     - -46.1 ps
   * - Worst path
     - -56.7 ps, replay output
     - -70.6 ps, lookup issue logic into the key macro address
   * - TNS
     - -1.06 ns
     - -41.1 ns

The lookup's issue paths came out 30 ps worse than in run 06 on the same
global placement, with repair at 3 threads instead of 4. Repair does not repeat
across thread counts, so the difference is not read as an effect of the move.
The next RTL (run 10) removed that family.
