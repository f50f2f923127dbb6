Cell wait, derated macro checks and a clock tree for the replay ready
=====================================================================

Run 35 built the RTL of commit a48c7c8 from synthesis, with the constraints of
commit f74d3c0, and with the flow as it stood after each fix below: the tree
stages of commits 9132b2e and b7d2989, the global routing of commit 09f16b4
and the hold repair of commit 053011f. Stages that a later fix did not touch
were not run again. Three
changes meet in it. The receiver waits for a cell when the allocator's offer
is empty while the free count is above zero, in place of dropping the packet.
The SRAM macros' setup and hold checks are derated by 10%, so every macro
input is timed against 55 ps in place of 50. The registers that take
``replay_tready`` get a port tree of their own. Stages up to the clock trees
ran at 4 threads and routing at 10. The SRAM views are typical only, so every
timing figure is an estimate.

Synthesis and placement
-----------------------

Synthesis gave 39,368.7 um2 with macros (run 33: 39,361.8 um2). The placement
repair ended at -1.3 ps on 11 endpoints (TNS -4.4 ps), the worst at a state
macro's write data, which now needs 55 ps of setup::

    -55.00  827.00   library setup time
             -1.47   slack (VIOLATED)    u_lookup.u_state_way0.u_macro/wd_in[27]

The receiver's new wait adds the allocator's offer valid to the head stage's
load. With ideal clocks on the placed database, that path had 140 ps to spare
(``u_cell_alloc.first_candidate_found`` to ``u_miss_rx.room[8]``).

Clock trees
-----------

The tree stage put the 28 registers at the west edge that take
``replay_tready`` on ``port_clock_west_ready``. The first hookup stopped::

    Error: clock_hookup.tcl, 171 no clock tree net within reach arrives before 484.5758788545279 ps

The hookup reads each port tree's insertion delay from its root's input, which
still hangs on the clock port's long net at that point. For the west edge's
gated tree of 1,169 registers that read 376 ps, later than the main tree's
root arrival. The hookup now takes the main tree's earliest tap in that case,
and its delay stages make up the rest.

The second hookup brought the 28 ready registers to within 8.9 ps of the mean
register arrival (in run 33 the copies were 32 to 53 ps late), and every port
register to within 28.1 ps. The tree repair met -10.1 ps, and the hold repair
then inserted 4,814 buffers and left -42.6 ps. Read on that database, the
copies were clocked 50 ps before the reference arrival at SS (early capture
against the reference's late arrival) and 68 ps after it at FF (late capture
against the reference's early arrival). Most of that is the clock derate on
both paths, which the section on global routing comes back to. The rest came
from the tree's root, which stood beside its tap, 240 um away, and drove its
tree through 75 ps of wire at a slew of 253 ps. Wire delay does not scale with
the corner as the main tree's cells do. The FF hold repair put three buffers on
each copy's ready path, now at the copy's own input, since the ready's
buffered net is kept out of hold repair::

    replay_tready (in)                              1098.1
    _089051_/Y               BUFx2     (10 loads)   1185.8
    _089062_/Y               AND3x1                 1242.1
    hold25210/Y, hold23244/Y BUFx2     hold         1290.7
    _089063_/Y               AO21x1                 1318.7
    hold23245/Y              BUFx2     hold         1348.4
    slack                                            -42.9

Each port tree's root wire now gets a ``BUFx12`` repeater every 60 um (13 in
all). From the same tree database:

.. list-table::
   :header-rows: 1

   * - Tree repair, placement parasitics
     - Without repeaters
     - With repeaters
   * - ``replay_tready`` to ``port_select[14]``
     - -42.9 ps
     - +8.0 ps (one hold buffer)
   * - Copies after the reference at FF
     - 68 ps
     - 49 ps
   * - Setup after the tree repair
     - -10.1 ps (TNS -0.49 ns)
     - -13.4 ps (TNS -0.13 ns)
   * - Hold buffers
     - 4,814
     - 4,433
   * - Setup after the hold repair
     - -42.6 ps (TNS -3.74 ns)
     - -42.7 ps (TNS -4.89 ns)
   * - Hold after the hold repair
     - +9.5 ps
     - +9.8 ps
   * - Port registers from the mean (hookup)
     - 28.1 ps
     - 26.7 ps
   * - Macro clock leads
     - 39.5 to 55.6 ps
     - 42.2 to 55.0 ps

With the repeaters the worst path is ``miss_tvalid`` into the miss head
register's hold multiplexer (``u_miss_rx.main_data[175]``), through two hold
buffers. Their hold path starts at the skid register, which hangs on the west
edge's gated port tree and reaches the head register 51 ps early at FF::

    u_miss_rx.skid_data[175]/CLK     268.1   (port_clock_west_gated, FF)
    u_miss_rx.main_data[175]/CLK     319.5   (port_clock_west, FF)
    hold21720/Y, _105586_/Y (OA211), hold21721/Y, _105587_/Y (AOI21), hold21722/Y
    slack                             17.1   (after the repair)

Buffers after the multiplexer also delay ``miss_tvalid``'s select of all
450 bits. Hold repair now leaves the 966 nets from ``miss_tvalid`` to its
registers alone, as it does the ready's buffered net, so the delay goes on the
skid register's side. From the same tree database:

.. list-table::
   :header-rows: 1

   * - After the hold repair, placement parasitics
     - ``miss_tvalid`` cone repaired
     - Cone left alone
   * - Setup
     - -42.7 ps (TNS -4.89 ns)
     - -13.4 ps (TNS -0.16 ns)
   * - Hold buffers
     - 4,433
     - 4,336
   * - Hold
     - +9.8 ps
     - +8.8 ps

Global routing
--------------

Without repeaters, global routing had no overflow and read -114.5 ps. Its
repair reached -73.7 ps (2,368 endpoints, nearly all the miss head register's
data from ``miss_tvalid``) and inserted 181 hold buffers, and the incremental
route after it stopped::

    [ERROR GRT-0116] Global routing finished with congestion.

The stage now ends the incremental route with congestion allowed and then
routes every net again. With repeaters and the ``miss_tvalid`` cone still
repaired for hold, global routing had no overflow and read -99.8 ps, hold
+0.7 ps. The repair reached -66.0 ps and inserted 73 hold buffers, and after
the second full route the design read -71.4 ps (TNS -40.8 ns) and hold
-1.4 ps, without overflow. Detailed routing of that database was stopped at
80% of its first pass (9,285 violations) to go on from the database with the
cone left alone.

Global routing with the cone left alone
---------------------------------------

From the tree database with both fixes, global routing had no overflow and
read -69.2 ps, hold +2.9 ps. The repair reached -53.2 ps without a hold
buffer, and after the second full route the design read -66.9 ps (TNS
-27.2 ns), hold +4.2 ps, without overflow. Of the 1,807 endpoints that missed,
565 were bank write data (now against 55 ps of setup), 254 the lookup's
write-buffer words, 253 the miss head register's data and 128 its user bits.
The replay outputs read -0.1 ps and the ready's paths into the copies
-18.5 ps. The worst path is again ``miss_tvalid`` into the miss head register,
which is clocked 71 ps before the reference arrival that the port budgets
count from::

    miss_tvalid (in)                                933.2   (reference 502.3 + 365)
    _104660_/Y               AO21x1                1036.4
    _104677_/Y               AND2x4    head load    1065.2
    place13035 ... place13025          5 buffers   1268.3   (450 loads)
    _106166_/Y, _106167_/Y   OA211, AOI21          1332.8
    u_miss_rx.main_data[5]/CLK                      430.9
    slack                                           -53.4

The port trees bring each port register's mean of early and late arrival to
the mean register arrival. Setup at SS compares the register's early arrival
with the reference's late one, and hold at FF the other way round. With the
5% derate on each clock path, a port register therefore loses about a tenth of
the clock's insertion delay, about 50 ps at SS, on both checks. A register
that only captures an input can be clocked later than the mean, within the
45.5 ps that sign-off allows, and one that only drives an output earlier. The
flow does not do that yet.

Detailed routing
----------------

Detailed routing at 10 threads took 28 min 44 s and ended clean::

    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

The fix stage's extraction of the routed database read, at both corners::

    eco: 1212 endpoints miss setup
    eco: 157 endpoints miss hold
    worst slack max -69.19
    worst slack min -22.07
    tns max -18256.53
    tns min -650.12

Read in the order that sign-off uses (parasitics ahead of the constraints),
the routed database's misses fell into a few groups, worst first by count:

.. list-table::
   :header-rows: 1

   * - Paths
     - Endpoints
     - Worst
   * - ``u_replay.read_state`` into the banks' inputs
     - 407
     - -40.4 ps
   * - ``u_replay.port_select`` copies to ``replay_tdata`` and ``replay_tuser``
     - 234
     - -41.5 ps
   * - Lookup match and operation into the write buffer's words
     - 195
     - -43.0 ps
   * - Replay queue into the output stage
     - 46
     - -52.1 ps
   * - ``u_upcall.upcall_tdata`` to its output
     - 1
     - -69.2 ps

The miss head register, the worst group at global routing, no longer missed.

Fix rounds
----------

The three rounds of the fix stage ran as committed, at 10 threads.

.. list-table::
   :header-rows: 1

   * - Round
     - Changes
     - Routed and extracted
   * - First (``5_3_eco``)
     - 3,445 cells swapped to SLVT, 15 clock chains retimed, 231 slew buffers,
       setup repair from -26.2 ps to +0.4 ps on its estimate, 590 hold buffers;
       every net routed again (28 min 55 s, 0 violations, 0 antenna violations)
     - -22.2 ps (TNS -0.35 ns), hold -0.6 ps
   * - Second (``5_4_eco``)
     - 124 cells swapped, 2 clock chains retimed, one clock pin moved, six clock
       nets split, one capture clock delayed (``u_upcall.upcall_tdata[211]``),
       40 slew buffers, setup repair from -10.1 to +0.6 ps, 22 hold buffers;
       routed again (28 min 03 s, 0 violations, 0 antenna violations)
     - -3.7 ps at 8 endpoints, hold +0.2 ps
   * - Third (``5_5_eco``), Vt swaps alone
     - 22 cells swapped, 5,517 SLVT cells in all
     - -3.7 ps at 4 endpoints (TNS -9.1 ps), hold +0.2 ps

The stage's own extraction session reads the constraints before the
parasitics, and after the second round it reported -10.7 ps at 23 endpoints
and hold -1.5 ps. Read with the parasitics first, as the third round and
sign-off read them, the same database gave the -3.7 ps above. The four paths
left were all port paths::

    u_upcall.upcall_tdata[211]/D   -3.70   upcall_tready through a 60 um wire from an OA211
    replay_tuser[47]               -2.42
    u_upcall.upcall_tdata[210]/D   -1.60
    replay_tdata[99]               -1.38

First sign-off
--------------

The final stage on the third round's result and the whole sign-off
(``signoff run signoff/fmp.toml --record -j 10``, in a checkout of commit
bd8a1e0) failed setup by as little as the flow had read::

    fail setup/func/SS: -0.003072 ns, upcall_tready to u_upcall.upcall_tdata[211]$_DFFE_PP_/D; 2 of 32731 endpoints miss
    fail output_setup/func/SS: -0.00305 ns, u_replay.port_select[5]$_DFF_P_/QN to replay_tuser[47]; 3 of 918 endpoints miss

Every other timing item, hold at every corner in both modes included, passed,
as did clocks, electrical, DRC, LVS and the drop. The ``lock`` check had no
lock to compare in that checkout.

Last setup stage
----------------

The stage that follows the third round (``flow/eco_paths.tcl``, commit 82af3c7)
repairs setup again with a margin of 8 ps, because the nets that a repair makes
have no parasitics in its session. Its first attempts stopped in OpenROAD::

    [ERROR RSZ-0074] Failed to build tree from global routes for pin '_104660_/Y' and net '_049041_' ...: found route to 1 pins, expected 2
    [ERROR DRT-1231] Pin u_replay.list_key\[0\]\[116\]$_DFFE_PP_/SE does not have access point

The net is the first gate of ``miss_tvalid``'s cone, which failed the same way
after a fresh global route, and without an incremental global route the repair
crashed in the router's callback. The cone meets setup and is now left alone in
this repair, as in every hold repair. The router stopped on a pin of a net that
no repair had touched when only the touched nets were routed again, so the stage
routes every net again, as the fix stage does.

.. code-block:: text

   setup repair (estimate)   59 endpoints within 8 ps, -3.70 -> +8.11 ps, 63 cells resized (37 Vt), 1 buffer
   hold repair               43 endpoints, 35 hold buffers
   eco_paths: 56 cells resized, 93075 nets routed again
   [INFO DRT-0199]   Number of violations = 0.       (30 min 34 s, 10 threads)
   [INFO ANT-0002] Found 0 net violations.
   routed and extracted      -2.67 ps at replay_tdata[79], hold +2.58 ps

The path left starts at ``u_replay.port_select[15]``, a read-pointer copy whose
data path was all SLVT already. The stage's last step swaps a launching register
for its SLVT twin when its own paths still meet setup and hold::

   eco_paths: u_replay.port_select\[15\]$_DFF_P_ swapped to SLVT, replay_tdata[79] from -2.7 to 18.8 ps, hold 17.7 ps
   worst slack max 4.20
   worst slack min 2.58

.. list-table::
   :header-rows: 1

   * - Parasitics read first, slow and fast corners
     - Third round
     - Last setup stage
   * - Setup
     - -3.70 ps (4 endpoints, TNS -9.1 ps)
     - +4.20 ps
   * - Hold
     - +0.20 ps
     - +2.58 ps
   * - Router and antenna violations
     - 0 and 0
     - 0 and 0

Sign-off
--------

The final stage on the last setup stage's result and the whole sign-off
(``signoff run signoff/fmp.toml --record -j 10``, in a checkout of commit
82af3c7, 2 h 2 min)::

    SIGNOFF FAIL fmp (not signed off): 25 passed; failed: slack; open: rtl

``slack`` failed only on its two pending rows, under which nothing failed any more, and the rows are removed. Every setup and hold item passed at every corner in both modes. ``rtl`` failed its default draw as before (306 registers of the RTL and 287 of the netlist without a partner). Every other check passed. The run was not repeated without the two rows.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 29
     - Run 35, first sign-off
     - Run 35, after the last setup stage
   * - Setup at SS, ``func``
     - -4.2 ps
     - -3.1 ps (2 endpoints)
     - +4.0 ps
   * - Output setup at SS, ``func``
     - -25.2 ps
     - -3.1 ps (3 endpoints)
     - met
   * - Setup at TT and FF
     - +37.4 and +68.3 ps
     - +68.2 and +102.3 ps
     - +70.3 ps and +102.0 ps
   * - Hold at SS, TT and FF
     - +9.2, +8.4 and +2.9 ps
     - +4.2, +4.6 and +2.5 ps
     - +7.9 ps, +5.1 ps and +4.5 ps
   * - Drop
     - 1.39%
     - 1.37%
     - 1.37% (9.6 mV)
   * - Power at TT
     - 162.6 mW
     - 162.4 mW
     - 162.4 mW

The project's own checks on the final database: ``scripts/scan_shift`` passed
(every chain shifts, 183 s) and ``scripts/check_targets.tcl`` passed (SLVT
6.2% of 89,943 standard cells, 48.8% of the core covered).
``scripts/clock_report.tcl`` missed four targets: the clock leads of
``g_bank[0]`` (17.0 ps), ``g_bank[2]`` (27.1), ``g_bank[6]`` (32.8) and
``g_bank[4]`` (37.8) against 40 to 60 ps at SS. The other 13 macros lead by
45.4 to 58.9 ps, the port registers lie within 25.9 ps of the mean at SS and
17.7 ps at FF, gates lead their registers by 16.3 to 42.5 ps, and clock-pin
slew is at most 44.7 ps at TT. ``--only rtl --seed 2`` on the final database
passed all 7 items (388 s).

Third sign-off
--------------

The whole sign-off ran once more on the same final database, without the two
rows, in a checkout of commit 983b62a that had the locked limits beside it
(``signoff run signoff/fmp.toml --record -j 5``, 2 h 8 min)::

    SIGNOFF OPEN fmp (not signed off): 27 passed; open: rtl

``lock`` compared the limits with the locked copy and passed. Every figure in
``runs/signoff.csv`` came out as in the second sign-off, and so did each
setup, hold, skew and slew item. ``rtl`` failed its default draw again with
the same 306 and 287 registers without a partner.

Clock lead of four banks
------------------------

The macro clock chains were read on the second fix round's database and on
the last setup stage's, each with its own extraction. Each chain starts with a
stage beside its tap and ends with a buffer beside the macro's clock pin, and
the stages that the fix rounds add or take away stand at the macro's end. The
four banks that miss are fed from taps 80 to 160 um away, and nothing repeats
that wire:

.. list-table::
   :header-rows: 1

   * - Bank
     - Wire from the first stage
     - Wire delay and slew at its end
     - Stages
     - Lead, round 2 read, then routed
   * - ``g_bank[0]``
     - about 156 um
     - 43.7 ps, 150.5 ps
     - 2
     - 62.8 ps with 1 stage, then 16.6 ps
   * - ``g_bank[2]``
     - about 145 um
     - 35.1 ps, 124.8 ps
     - 2
     - 41.1 ps, then 26.8 ps
   * - ``g_bank[4]``
     - about 87 um
     - 16.7 ps, 71.2 ps
     - 1
     - 32.0 ps, then 33.5 ps
   * - ``g_bank[6]``
     - about 83 um
     - 16.9 ps, 71.2 ps
     - 1
     - 32.8 ps, then 32.6 ps

The fix rounds count 18 ps a stage. The BUFx2 that the second round added to
``g_bank[0]``'s chain took the far end's 150 ps slew and cost 39 ps, and the
bank's clock came 46 ps later in all after the round's route. ``g_bank[2]`` lost 14 ps
in the same reroute with its chain unchanged. ``g_bank[4]`` and ``g_bank[6]``
were about 18 ps short after each round with one stage, the least a chain may
keep, since its first stage stands at the tap. Neither ``eco.tcl`` nor the
hookup was changed in this run. Feeding each macro from a tap within about
50 um, or repeating the wire along its route, and reading each lead again
after a change of its chain would remove the cause.

What was not run
----------------

``make handoff`` wrote the hand-off views from this run's final database in
7 minutes (GDS, abstract LEF, netlist, pin plan, the SPEF and Liberty of the
slow, typical and fast corners, and the constraints of both modes). They were
not read back into a top-level run. The first two sign-offs had no lock to
compare, and the third compared it.
