Reduced outline routed from run 21's final database
===================================================

This run built the reduced outline (die 260.928 x 298.080 um) with
``make flow-reduced REDUCED_BASE=...`` from a copy of run 21's final database,
the latest base final database when it started. Placement and the clock trees
ran at 4 threads from commit 0f38b76, routing and the later stages at 10 threads
from commit c1f20dc, whose fix stage is run 23's. The SRAM views are typical
only, so the figures are estimates.

Netlist, floorplan and placement
--------------------------------

The netlist stage removed 18,450 buffers and 1,464,322 fill and tap cells and
joined 868 clock gate clones, which left 70,966 instances. The pin stage copied
868 west, 292 north and 287 east pins 41.04 um lower in the die, and kept the
119 south pins. The floorplan check passed (planned utilization 54.8%, placed
54.5%). Placement repair ended at +0.16 ps with placement parasitics, and the
tree repair at -38.75 ps with hold +8.45 ps (6,781 hold buffers).

Routing
-------

Global routing had no overflow (1,286,813 um), and its repair took setup to
-25.17 ps and hold to -0.89 ps. Detailed routing ended with no violations after
34 min 11 s, and no antenna violation. The fix stage swapped 836 cells to SLVT
and inserted 58 slew buffers and 1,791 hold buffers, and the design was routed
again clean. The flow's extraction read setup -36.57 ps before the fix stage and
-103.16 ps after it, with hold -16.31 ps (21 endpoints).

Checks
------

``signoff run signoff/fmp_reduced.toml -D base=... --only
slack,clocks,electrical,routing,frozen`` (4 jobs) gave::

    SIGNOFF FAIL fmp_reduced (not signed off): 2 passed; failed: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Item
     - Result
   * - ``frozen`` (logic, ports and pin order against the base)
     - passed
   * - ``routing``
     - passed
   * - Setup WNS at SS, ``func``
     - -105.4 ps (18 endpoints), ``replay_tready`` into ``u_replay.stage_full``;
       outputs -20.9 ps (114 endpoints); TT -6.8 ps (1 endpoint)
   * - Hold WNS at SS, TT and FF, both modes
     - -0.1, -2.3 and -14.3 ps (1, 2 and 15 endpoints), at the replay output
       stage's data inputs
   * - Port registers off the mean at SS, TT and FF
     - 121.6, 101.2 and 91.1 ps, worst ``u_replay.g_stage[1].entry_data[152]``
   * - Pins over the slew limit at SS, TT and FF
     - 6, 4 and 19, worst 404 ps at ``u_replay.g_stage[1].entry_user[92]``

The pin comparison of the two final databases passed on every edge, and its
fault test rejected the moved and the swapped pins. The target check passed
(SLVT 4.3%, 55.7% of the core covered), and the scan shift simulation passed on
the reduced netlist (155 s). The clock report, the drop analysis and the rest
of the sign-off were not run, and the hand-off views were not written.

The reduced outline has the base's faults: the replay output stage at the west
edge is clocked late, and the fix stage's hold buffers take the setup margin of
the port inputs. Its final runs must start again from the base's final netlist
once the base closes.
