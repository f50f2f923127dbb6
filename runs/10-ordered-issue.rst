Ordered issue and early hashes
==============================

The lookup now orders misses and installs by the install count at each packet's
last beat, and hashes the miss key and the install key from their registers
before the grant, which only selects one. The flow ran from synthesis through
setup repair on commit b39dafd with the flow of commit 010aff2, at 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 06
     - Run 10
   * - Cells at synthesis
     - 67,681
     - 67,709
   * - Flip-flops
     - 13,208
     - 13,244
   * - Cells after repair
     - 70,445
     - 70,492
   * - Standard-cell area after repair
     - 10,294 um2
     - 10,387 um2
   * - SLVT share
     - 3.0%
     - 2.1%
   * - WNS before ``repair_timing``
     - -244.3 ps
     - -209.8 ps
   * - WNS after ``repair_timing``
     - -56.7 ps
     - +0.1 ps
   * - TNS after ``repair_timing``
     - -1.06 ns, 79 endpoints
     - 0

.. code-block:: text

   report: setup WNS 0.1 ps, TNS 0.0 ps
   report:  1 slack     0.1 ps, 25 cells, u_lookup.op_set[*][*]$_DFFE_PP_/QN -> u_lookup.buffer_set[*][*]$_DFFE_PP_/D
   report:  4 slack     1.6 ps, 20 cells, u_lookup.u_aging.tick_count[*]$_SDFF_PP0_/QN -> u_lookup.u_aging.now[*]$_SDFFE_PN0P_/D
   report:  7 slack     5.2 ps,  3 cells, u_replay.replay_tvalid$_SDFF_PN0_/QN -> replay_tvalid
   report: 10 slack     6.6 ps, 22 cells, u_miss_rx.write_start$_SDFF_PN0_/QN -> u_replay.pick[*]$_SDFF_PN0_/D

This meets the placement target of -45 ps with ideal clocks. The write stage
of the lookup is now the limit, with no margin left for the clock tree, whose
trials (run 07) cost the gated enables far more. The issue paths into the macro
addresses have about 190 ps of slack.

The bench passed all 12 runs (16 items) on this RTL with park 1.000, replay
0.999 and 8 cycles from install to replay, coverage 100% of lines and 99.86%
of branches, and mutants 29 of 30 and 18 of 20. Hold, the clock tree and
routing were not run on this RTL.
