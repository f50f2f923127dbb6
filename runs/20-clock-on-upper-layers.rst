Clock routing on M6 and M7
==========================

This run routed the tree repair's database of run 19 (RTL of commit a8de853)
with the routing settings that commit 3b7f8f1 holds. Global routing, detailed routing and
the fix stage ran at 10 threads. The SRAM views are the kit's typical-only
fakeram models, so every figure here is an estimate.

Cause of the late clocks
------------------------

Run 19 found registers clocked up to 117 ps later on globally routed clock
wires than the tree was balanced for, with the loss above the leaf nets. Its
routing guides were traced in separate sessions. The latest leaf net,
``clknet_7_105__leaf_clk``, runs from its driver at (145.8, 243.4) to 15 leaf
buffers in the lookup channel at x = 199 to 211 um. The router took it around
the ``state_way0`` macro, about 140 um of wire for a span of 66 um, and the
net's wire delay rose from 23.6 to 81.0 ps. A replay data net across the bank
field (``net20120``) had 332 um of guides for a span of 120 um, and its path
from the queue read into ``u_replay.g_stage`` missed setup by 233 ps.

The macros block M1 to M4, and M6 is the only horizontal layer that crosses
them. The clock could use M4 to M7, and every layer was reduced by a quarter.

Global-route experiments
------------------------

Each setting was routed globally on run 19's database in a session of its own,
without repair, and each register's clock arrival compared with the placement
estimate.

.. list-table::
   :header-rows: 1

   * - Clock layers, reduction
     - Registers over 40 ps late
     - Lateness p50, p95, max
     - Setup, hold at global route
   * - M4 to M7, 0.25 (run 19)
     - 1,294
     - +18.3, +56.6, +117.0 ps
     - -231.3 ps, -74.7 ps
   * - M5 to M7, 0.25
     - 750
     - +14.7, +40.7, +104.3 ps
     - -224.2 ps, -66.2 ps
   * - M6 to M7, 0.25
     - 206
     - -13.2, +12.6, +85.0 ps
     - -233.5 ps, -71.4 ps
   * - M6 to M7, 0.10 on M5 to M7
     - not counted
     - not counted
     - -75.2 ps, +1.4 ps

With the clock on M6 and M7 the registers came on time, and the macros 9.5 to
23.9 ps earlier than estimated. Setup stayed poor until the signal detours
went too. With the lighter reduction on M5 to M7, ``net20120`` took 153 um, the
route had no overflow and used 18% of the capacity, and TNS was -24.6 ns.

Flow run
--------

Global routing, with the committed settings, had no overflow, 1,320,819 um of
wire and took 1 min 51 s. Its repair then ran on the global-route parasitics:

.. list-table::
   :header-rows: 1

   * - Step
     - Setup WNS
     - TNS
     - Hold WNS
   * - Before repair
     - -105.20 ps
     - -40.3 ns
     - -1.28 ps
   * - After setup repair (807 Vt swaps, 296 sizes up, 75 buffers)
     - -15.9 ps
     - not read
     - not read
   * - After hold repair (2 buffers)
     - -17.84 ps
     - -0.137 ns
     - +2.30 ps

Detailed routing ended with no violations after 26 minutes, with 1,151,072 um
of wire and no antenna violation. The eight M4 spacing violations of runs 08
and 11 at the bank macros did not come back, now that the stacked banks stand
2.16 um apart.

The fix stage's extraction read setup -96.14 ps at SS (544 endpoints, TNS
-18.05 ns) and hold -35.49 ps (443 endpoints, TNS -2.75 ns). Setup on the
extracted wires came out 78 ps worse than at global route, against the 20 to
45 ps better that smaller ASAP7 blocks show. The Vt swaps took 1,760 cells to
SLVT, and the hold repair added 496 buffers and routed 948 nets again.

Not run
-------

The build folder of this run was lost with its machine while the fix stage's
last extraction ran. Its result, the clock report on routed wires, the final
database and sign-off were therefore not read. Run 21 repeats the whole flow
from synthesis with the same RTL and scripts.
