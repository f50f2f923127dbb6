Routed from synthesis with the clock on M6 and M7
=================================================

This run built the RTL of commit a8de853 from synthesis to GDS with the flow
of commit b2c3c84, at 4 threads through the clock trees and 10 from global
routing on. The SRAM views are the kit's typical-only fakeram models, so every
timing figure here is an estimate.

Through global and detailed routing
-----------------------------------

Every stage through the clock trees gave run 19's figures again (placement
repair -6.153 ps, tree repair setup -46.7 ps with TNS -4.84 ns and hold
+7.08 ps), and global and detailed routing gave run 20's. Global routing had no
overflow and 1,320,819 um of wire. Its repair took setup from -105.20 to
-17.84 ps and hold from -1.28 to +2.30 ps. Detailed routing ended with no
violations after 25 min 30 s, with 1,151,072 um of wire and no antenna
violation::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Cause of the routed setup misses
--------------------------------

The fix stage's extraction read setup -96.14 ps (544 endpoints, TNS
-18.05 ns) and hold -35.49 ps (443 endpoints). A separate session compared each
failing endpoint with the global-route figure. The worst endpoints are the
replay data outputs, which met within 9 ps at global route::

    -96.1 (gr -8.6) src_lat 0.0 tgt 435.2 replay_tdata[101] <- clk
    -92.7 (gr -1.7) src_lat 0.0 tgt 435.2 replay_tdata[109] <- clk

On those paths the routed clock moved the mean register arrival 38 ps earlier
(473 to 435 ps), and the port budgets count from that mean, while the data path
from the clock port through the output stage's registers came 46 ps later.
The clock report on the routed database shows the cause: the output stage's
registers at the west edge are clocked up to 107.7 ps after the mean at SS
(``u_replay.g_stage[0].entry_data[100]``), where they were 91 ps after it with
placement parasitics. The miss is therefore the port-register skew of the
clock tree, not the logic, and the fix belongs in the tree.

Fix stage
---------

The Vt swaps took 1,760 cells to SLVT and moved setup to -86.25 ps (353
endpoints, TNS -10.72 ns). They cannot reach the output paths, which have
almost no logic.

The hold round then stopped in detailed routing on a pin whose net it had not
touched::

    [ERROR DRT-1231] Pin u_miss_rx.skid_installs\[0\]$_DFF_P_/SE does not have access point

The script now unroutes the nets of every cell within 1 um of a new buffer
(5,055 nets for 496 buffers beside 3,088 cells), and unroutes the named pin's
net and routes again after such a stop. The second attempt ran, but its
violations stopped falling at 8,085 from the fifth iteration to the 64th,
3,598 of them within 20 um of the west edge (3,706 shorts, 2,999 end-of-line
keep-outs, mostly on M2 and M3). The extracted result of that round read setup
-96.24 ps and hold -5.88 ps (24 endpoints). This run's final database
therefore carries the Vt swaps only. Run 22 then routed the whole design
again after the hold round.

Tree trial not carried
----------------------

Gates whose registers still came late after the largest size were hung on an
earlier tree net within 60 um, on a branch and only through the hookup stage.
Moved in every pass, 989 gate moves loaded the tree nets so much that the mean
rose from 465.7 to 489.0 ps and registers came up to 231 ps late. Moved once
and only beyond 25 ps, 267 gates gave registers up to 354 ps late. Both were
stopped. A gate's load on an upper tree net slows every branch of that net, so
the port registers need nets of their own from the tree, not more load on it.

Results
-------

.. list-table::
   :header-rows: 1

   * - Figure
     - Value
   * - Setup at SS, extracted, after the swaps
     - -86.25 ps, 353 endpoints, TNS -10.72 ns
   * - Hold, extracted
     - -35.49 ps, 442 endpoints, TNS -2.74 ns
   * - Router violations, final database
     - 0
   * - SLVT share (``scripts/check_targets.tcl``)
     - 4.3% of 90,267 standard cells
   * - Core covered by cells and macros
     - 48.8%
   * - Port registers against the mean, SS and FF
     - up to 107.7 and 75.5 ps (limit 45.5)
   * - Macro clock lead at SS
     - 35.3 to 79.3 ps, 5 of 17 within 40 to 60 ps
   * - Clock-gate lead at SS
     - 16.2 to 44.4 ps over 907 gates
   * - Clock-pin slew at TT
     - 115.3 ps at a clone of ``u_replay.g_install[3].u_gate`` (limit 60)

The target check and the scan shift simulation (192 s) passed on the final
database. The clock report missed 16 targets.

Sign-off
--------

``signoff run signoff/fmp.toml --record -j 10`` ran on the final database and
GDS from the checkout of commit b2c3c84. Its timing reads the slow and the
fast corner one at a time, and came out far better than the flow's own
extraction, which loads both corners in one session::

    fail setup/func/SS: -0.009217 ns (at least 0), replay_tready to u_replay.sent_valid$_SDFF_PN0_/D; 7 of 32692 endpoints miss
    fail output_setup/func/SS: -0.058319 ns (at least 0), u_replay.port_select[8]$_SDFF_PN0_/QN to replay_tdata[116]; 153 of 918 endpoints miss
    fail hold/func/FF: -0.030384 ns (at least 0), u_miss_rx.skid_data[28]$_DFF_P_/QN to u_replay.g_queue[3].entry_data[109]$_DFF_P_/SI; 358 of 32685 endpoints miss
    fail slew/func/SS: 88 pins over; worst u_replay.g_stage[0].entry_data[235]$_DFF_P_/D 0.4211 ns (at most 0.32)

Setup at TT and FF and in ``shift`` was met. Hold missed by 18.9 ps at SS (26
endpoints) and 24.2 ps at TT (99), the same in ``shift``. The drop analysis
read 1.23% on VDD and 1.52% on VSS. ``clocks`` failed only on the port registers::

    fail port_skew/func/SS/core_clk: 0.10769 ns (at most 0.04545), u_replay.g_stage[0].entry_data[100]$_DFF_P_/CLK at 0.5424, mean 0.4347; 991 of 2931 port registers over

The run reached its verdict after 1 h 52 min::

    SIGNOFF FAIL fmp (not signed off): 22 passed; failed: rtl, routing, ir, record; open: slack, clocks, electrical

``rtl``, ``routing``, ``ir`` and ``record`` found nothing failing and failed
only because their pending rows were stale, so those rows were removed. The
goals passed (1 beat per cycle parked and replayed, 8 cycles from install to
replay), and power read 162.2 mW at TT. The figures went to
``runs/signoff.csv``.
