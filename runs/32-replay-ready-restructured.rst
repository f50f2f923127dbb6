Replay ready paths rebuilt in the RTL
=====================================

Run 29's sign-off left setup open on both sides of the replay output stage's
read-pointer copies: ``replay_tready`` into ``u_replay.port_select[1]`` missed
by 4.2 ps, and ``port_select[8]`` to ``replay_tdata[109]`` by 25.2 ps. Each copy
takes the ready with 292 ps left and drives its group of the output multiplexer
with 292 ps left, so a clock offset only moves slack from one side to the other.
Both sides were rebuilt in the RTL, and the layout was started again from
synthesis. Runs 32 to 34 used 4 threads up to the clock tree stages and 10 from
global routing on. The SRAM views are the kit's typical-only fakeram models, so
every timing figure is an estimate.

Run 32, 27 read-pointer copies
------------------------------

Each copy now selects 16 port bits in place of 32 (commit 6f56cef), so that each
select net has half the loads and half the length along the west edge. Synthesis
gave 39,350.7 um2 with macros, against 39,354 um2 before. The placement repair
ended at -4.3 ps (4 endpoints), all on the ready's paths into the copies. Read
with ideal clocks, the ready passed five gates and a buffer tree on its way to
each copy, because synthesis had put the ready at the start of the next-state
logic::

    replay_tready (in)                              650.6
    wire2273/Y               BUFx16f                686.0
    _105413_/Y               OA21x2     port take   735.6
    place15275/Y             BUFx6f                 764.6
    place15272/Y             BUFx12f                791.2
    _105416_/Y               XNOR2x2    toggle      844.9
    _105417_/Y               AND2x2     reset       865.0
    slack                                            -6.7

The outputs had 0.1 ps to spare on the same database, so a clock offset could
not have closed both sides. The run was stopped in the clock hookup stage.

Run 33, the ready as a late select
----------------------------------

The next state of every register that takes the ready (the 27 copies,
``port_valid``, ``stage_full`` and ``sent_valid``) is now built from registers
alone for each value of the ready, with the synchronous reset folded in, and
kept as nets of their own (commit ccc9c23). In the synthesized netlist the
ready passes an ``AND3`` and an ``AO21`` to each copy, an ``OR3`` and an
inverter to ``stage_full`` and one ``AND3`` to ``sent_valid``. Synthesis gave
39,361.8 um2 with macros. The bench, its coverage and the four-state check
passed on this RTL.

The placement repair met every endpoint (+0.04 ps). With ideal clocks the
ready's worst path, to ``port_select[26]``, had 15.7 ps to spare through two
``BUFx3`` stages that the repair had no reason to size up, and the outputs had
0.1 ps.

After the clock trees, the hookup left the macro clock leads at 43.6 to 54.8 ps
and the gate leads at 16.7 to 41.2 ps, all with placement parasitics. The port
registers came within 50.3 ps of the mean, the worst being
``u_replay.port_select[20]``, and 24 were more than 35 ps off. With those
clocks the replay outputs read -67.7 ps at ``replay_tdata[173]``, from
``port_select[21]``, which was clocked 51 ps after the reference register and
drives 20 fF from an ``SDFHx1``.

The tree repair started at -157.7 ps. Of the endpoints that missed, 2,014 were
the banks' write data, which the macro clock lead takes time from. Setup repair
took 72 minutes at 4 threads and ended at -22.7 ps (917 endpoints, TNS
-8.38 ns), worst at ``replay_tlast`` (run 27: -126.9 to -65.2 ps).

The hold repair that follows inserted 4,775 buffers (run 27: 4,519) and left
setup at -59.1 ps (TNS -42.7 ns). Read on the repaired database with placement
parasitics, 1,310 of the endpoints that miss are bank write data, 157 are replay
outputs and 22 are read-pointer copies. Two of the hold buffers sit on
``replay_tready`` itself, ahead of the buffer that feeds every copy, so the
ready now reaches ``port_select[26]`` 59.1 ps late::

    replay_tready (in)                              1101.6
    hold21233/Y              BUFx2      hold        1125.7
    input18581/Y             BUFx4f                 1150.9
    hold21234/Y              BUFx2      hold        1214.3   (14.4 fF, 93 ps slew)
    _089374_/Y               BUFx3                  1301.4   (10 loads)
    _135919_/Y               AND3x1                 1384.7
    _135920_/Y               AO21x1                 1410.6
    slack                                            -59.1

The cause is the copies' clock. All 27 copies stand at the west edge on four
leaves of the west port tree, clocked 536.0 to 557.7 ps at SS against the
504.5 ps of the register that the port budgets count from, that is 32 to 53 ps
late. A late capture clock needs a slower ready at FF, so the hold repair
buffered the ready's net at its root, where every copy pays for it in setup.
The same lateness costs the outputs: ``port_select[7]``, clocked 40 ps late,
misses ``replay_tuser[84]`` by 30.2 ps, and would meet it by about 10 ps at the
reference arrival. The hookup retimes a port-tree leaf only by its registers'
average, and moves no port-tree leaf to an earlier tap, so these four leaves
were left as they were.

The next step is in the clock stages: clock the copies about 20 ps ahead of the
reference arrival, from a tap of their own, so that the outputs gain that time
and no hold buffer is needed on the ready's net. The ready's side can give up
those 20 ps, since its ``BUFx3`` stage and the ``AND3x1`` behind it take
170 ps at a slew of 128 ps, which the setup repair has not yet sized (an
estimate from this path, not a run). Hold on the ready's paths, if any is left,
is repaired at each copy's D pin.

Global routing ended with no overflow and read setup -105.7 ps (3,432
endpoints, worst at the banks' write data) and hold -5.7 ps. Its setup repair
reached -12.0 ps (835 endpoints, worst at ``replay_tdata[230]``), and its hold
repair (14 cells resized) left setup at -27.3 ps (TNS -3.08 ns) and hold at
+0.09 ps (run 27 at the same stage: -47.8 ps, TNS -3.10 ns). Detailed routing
left 30,189 violations after its first pass (19 min) and was still in its
optimization passes when the run was stopped.

Run 34, reduced outline from run 33's placement
-----------------------------------------------

The reduced outline's stages ran from run 33's repaired placement
(``3_5_repaired.odb``), which holds the same chains as a final netlist would,
so that its scripts were tried on the new RTL. Its netlist step removed 10,490
buffers and kept 71,119 instances, the floorplan came to 52.8% effective
utilization of the reduced core, and the placement repair met every endpoint
(+0.15 ps). The clock hookup stage then stopped in OpenROAD with an assertion
in a vector index (``std::vector::operator[]``, signal 6), in the pass that
retimes the leaf buffers of port registers, right after a detailed placement.
A second start of the same stage at the same thread count printed the same
lines up to that pass and was stopped there to give run 33's routing the
cores, so whether the stop repeats is not known. The run gives no timing past
the placement.

Not run
-------

The end of detailed routing, the fix rounds, the final stage, the sign-off and
the project's own checks on the routed database were not reached in runs 32 to
34.
The figures of the current sign-off in ``runs/signoff.csv`` are run 29's, on
the RTL before these changes. The constraints passed ``signoff run --early`` on
run 33's placed database (5 checks), and ``make check-floorplan`` met every
target there.
