Reduced outline from run 35's final database
============================================

Run 36 built the reduced outline (die 260.928 x 298.080 um) with
``make flow-reduced REDUCED_BASE=...`` from run 35's final database, the one
that the base's sign-off judged, in a checkout of commit 983b62a, and its last
setup stage in one of commit 12e01ed, whose only change is that stage's script.
Placement and
the clock trees ran at 4 threads, routing and the later stages at 10. The SRAM
views are typical only, so every timing figure is an estimate.

Netlist, floorplan and placement
--------------------------------

The netlist stage removed 18,030 buffers and 1,466,426 fill and tap cells and
joined 879 clock gate clones to their originals, which left 71,051 instances
(40,405 um2 of cells and macros). The 16 chains kept their order (958 or 959
flip-flops each in the core clock's 15, 75 in the APB clock's). The pin stage
copied 868 west, 292 north and 287 east pins 41.04 um lower in the die and kept
the 119 south pins in place. The floorplan came to 54.8% planned and 52.8%
effective utilization of the reduced core (76,575 um2).

``make check-floorplan-reduced`` met every target on the placed database
(placed utilization 54.6%, pins on their edge and layer, all 14,451 scan
flip-flops on exactly one chain), and ``signoff run signoff/fmp_reduced.toml
--early`` on it passed placement, constrained, exceptions and sdc (4 checks).
The placement repair took setup from -56.2 ps (143 endpoints) to +0.25 ps.

Clock trees
-----------

The clock hookup ran through, including the pass that retimes the port
registers' leaf buffers, where run 34 had stopped on an assertion in OpenROAD.
It brought every port register to within 22.3 ps of the mean register arrival
and the macros' clock leads to 42.4 to 54.8 ps with placement parasitics. Two
cell buffer banks hang on taps 119 and 129 um away, as four did in the base.
The tree repair left setup at -36.5 ps (2 endpoints, ``u_replay.stage_full``)
and hold at +5.2 ps after 5,650 hold buffers (run 35's base: -13.4 ps and
+8.8 ps).

Routing
-------

Global routing had no overflow (1,287,624 um, 20.7% of the derated
resources). Its repair and the second route left setup at -70.9 ps (TNS
-0.36 ns) and hold at -31.0 ps (TNS -1.04 ns), against -66.9 ps (TNS -27.2 ns)
and +4.2 ps in the base. Detailed routing ended with no violations and no
antenna violation after 26 min 15 s. Routed and extracted, setup read
-197.3 ps at 265 endpoints and hold -55.8 ps at 528.

Fix rounds
----------

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Detailed routing
     - Setup after it
     - Hold after it
   * - 1 (``5_3_eco``)
     - 1,061 SLVT swaps, 10 clock chains retimed, 250 slew buffers, 636 cells resized, 2,269 hold buffers
     - 31 min 40 s, 0 violations, 0 antenna
     - -27.9 ps, 240 endpoints (the stage's own read)
     - -11.1 ps, 25 endpoints
   * - 2 (``5_4_eco``)
     - 347 SLVT swaps, 1 chain retimed, 5 clock nets split, 13 capture clocks delayed, 22 cells resized, 1 gate cloned, 104 hold buffers
     - 47 min 52 s, 0 violations, 0 antenna
     - -87.8 ps, 530 endpoints (the stage's own read); -27.4 ps, 18 endpoints, TNS -95 ps with the parasitics read first
     - -4.3 ps, 30 endpoints (own read); +0.8 ps
   * - 3 (``5_5_eco``)
     - 19 SLVT swaps, 6,362 SLVT cells in all
     - none
     - -27.4 ps, 10 endpoints, TNS -61 ps
     - +0.8 ps

The stage's own read after each round loads the constraints before the
parasitics, as noted in run 35, and after the second round it read 60 ps worse
than the third round's start on the same database. The second round read every macro's
clock lead within 9 ps of its 50 ps target before its changes.

Eight of the ten endpoints left after the third round are upcall output
registers that take ``upcall_tready``. The port's input passes three hold
buffers of 17 ps each ahead of its input buffer, from one of the hold repairs,
and an OA211 gate of the enable then drives 13 fF of wire in
99 ps::

    954.44  v input external delay
    973.59  v hold27973/Y (BUFx2_ASAP7_75t_SL)
    990.62  v hold27957/Y (BUFx2_ASAP7_75t_SL)
   1007.87  v hold27974/Y (BUFx2_ASAP7_75t_SL)
   1031.50  v input19824/Y (BUFx3_ASAP7_75t_SL)
   1081.82  v _109424_/Y (OR2x6_ASAP7_75t_SL)
   1241.05  v _109706_/Y (OA211x2_ASAP7_75t_SL)
   1268.71  ^ u_upcall.upcall_tdata[205]$_DFFE_PP_/D
    -27.42  slack (VIOLATED)

Last setup stage
----------------

The stage's repair stopped on the output net of
``u_replay.install_read[0]``, whose guides reach one of its eight pins::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin 'u_replay.install_read\[0\]$_SDFFE_PN0P_/QN' and net '_000156_' at grid (252225, 207195): found route to 1 pins, expected 8

The stage now leaves each net that stops the repair alone and runs the repair
again, at most five times (commit 12e01ed). A repair that does not stop, as on
run 35's base, runs as before. In the second attempt 12 endpoints were left,
and the repair resized 12 cells and ended at -0.6 ps in its own estimate, where
the new nets count as short wires. The hold repair added 10 buffers, and the
design was routed again whole (95,513 nets).
Routing took 58 min 35 s to reach no violations (11 were left after 16
optimization passes), with no antenna violation. Extracted in a session of its
own, one path still missed by 1.2 ps, and the swap of its launching register
``u_cell_alloc.push_valid[0]`` to SLVT took it to +14.1 ps with 37.4 ps of hold
on the register's own paths. The stage's last read, with the parasitics ahead
of the constraints as sign-off reads them::

    u_replay.sent_valid$_DFF_P_/D (SDFHx2_ASAP7_75t_L) 1234.35 1232.29    2.07 (MET)
    worst slack max 2.07
    worst slack min 5.13
    tns max 0.00

.. list-table::
   :header-rows: 1

   * - Figure (the flow's own read at SS, hold at FF)
     - Run 26 (run 21's netlist)
     - Run 36
   * - Setup
     - -103.2 ps after the fix stage
     - +2.1 ps
   * - Hold
     - -16.3 ps
     - +5.1 ps
   * - Router violations
     - 0
     - 0

The final stage and the GDS followed (``6_final.gds``). ``runs/reduced.png``
shows the last setup stage's database before fill.

Checks
------

On the final database (the clock report on the last setup stage's database
with its extraction):

.. list-table::
   :header-rows: 1

   * - Check
     - Result
   * - ``make check-pins`` (``scripts/compare_pins.tcl`` against run 35's final database, and its fault test)
     - pass: the same 1,566 signal ports, west, north and east pins unchanged, south pins in order and spacing; it rejects one west pin moved by a track and two south pins swapped
   * - ``scripts/scan_shift``
     - pass, every chain shifts (189 s)
   * - ``scripts/check_targets.tcl``
     - pass: SLVT 6.9% of 92,297 standard cells, planned utilization 54.8%, 55.7% of the core covered, pins on their edges
   * - ``scripts/clock_report.tcl``
     - 2 targets missed: port registers within 54.8 ps of the mean at SS (worst ``u_replay.port_select[3]``) and 49.2 ps at FF (worst ``u_park_writer.g_hold[2].entry_data[72]``), against 30 ps and sign-off's limit of 45.5 ps. Every macro leads by 40.8 to 59.0 ps at SS, gates lead their registers by 16.4 to 41.9 ps, and clock-pin slew is at most 46.5 ps at TT

The second round delayed the capture clocks of 13 registers that missed setup
from a port (``u_replay.stage_full`` by two stages, ``u_replay.port_select[3]``
and eleven upcall output registers by one), where run 35's base needed one.
``u_replay.port_select[3]``, the farthest from the mean at SS, is one of them.
The stage that delays a capture clock bounds the register's own paths and hold,
but not its distance from the mean, which sign-off's ``clocks`` check limits to
45.5 ps, so that check is expected to fail. The register at FF has not been
read.

What was not run
----------------

The reduced outline's sign-off (``signoff run signoff/fmp_reduced.toml``) and
its hand-off views were not run, so every figure above is the flow's or the
project's own. The drop analysis was not run on the reduced grid.
