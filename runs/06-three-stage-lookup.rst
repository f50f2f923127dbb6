Three-stage lookup
==================

The lookup was split into read, compare and write stages, the ready and valid
registers of the ports were cleared from the synchronizer output instead of the
unit reset copies, and the replay reader was taught to pass over banks that the
park writer takes in the next cycle. The flow ran from synthesis through setup
repair on this RTL (commit 00ee577), with the flow of that commit, 4 threads.

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 05
     - Run 06
   * - Cells at synthesis
     - 64,079
     - 67,681
   * - Flip-flops
     - 12,387
     - 13,208
   * - Cells after repair
     - 67,520
     - 70,445
   * - Standard-cell area after repair
     - 9,804 um2
     - 10,294 um2
   * - SLVT share
     - 2.7%
     - 3.0%
   * - WNS before ``repair_timing``
     - -254.3 ps
     - -244.3 ps
   * - WNS after ``repair_timing``
     - -74.5 ps
     - -56.7 ps
   * - TNS after ``repair_timing``
     - -49.3 ns, 1,147 endpoints
     - -1.06 ns, 79 endpoints

.. code-block:: text

   report:  1 slack   -56.7 ps,  5 cells, u_replay.replay_tuser[*]$_DFF_P_/QN -> replay_tuser[*]
   report:  2 slack   -38.5 ps, 26 cells, u_lookup.compare_scan$_SDFF_PN0_/QN -> u_lookup.u_state_way1.u_macro/addr_in[*]
   report:  3 slack   -37.8 ps, 25 cells, u_lookup.compare_scan$_SDFF_PN0_/QN -> u_lookup.u_key_way1.u_macro/addr_in[*]
   report:  4 slack   -32.4 ps, 26 cells, u_lookup.compare_scan$_SDFF_PN0_/QN -> u_lookup.u_key_way0.u_macro/addr_in[*]
   report:  7 slack    -0.7 ps, 29 cells, u_lookup.op_set[*][*]$_DFFE_PP_/QN -> u_lookup.buffer_word[*][*]$_DFFE_PP_/D

The key read, compare and merge family and the reset-copy paths of run 05 are
gone. Two families are left. The replay port's output registers still stand
away from their west pins, which the flow has to fix. The issue logic of the
lookup now reads the compare stage's flags before it hashes the next key into
the macro addresses, 25 to 27 cells.

A first attempt with the port registers fenced into a strip along the west edge
(an exclusive region) stopped in global placement with a divergence
(GPL-0307), and the fence was dropped.

The bench passed 16 of 16 items on the testbench of the previous commit, with
park 1.000, replay 0.999 and 8 cycles from install to replay, and the mutants
28 of 30 and 17 of 20. Hold, the clock tree and routing were not run.
