Port-register trees routed, with sign-off
=========================================

This run took run 21's repaired placement (``3_5_repaired.odb``, RTL of commit
a8de853) through the clock tree stages of run 24's trial g with a new hookup
stage, then through global and detailed routing, the fix stage and the final
stage, and ran the whole sign-off on the result. Placement stages ran at 4
threads and routing stages at 10. The SRAM views are the kit's typical-only
fakeram models, so every timing, power and drop figure is an estimate.

Changes
-------

- The hookup stage hangs each macro through a first stage (``BUFx6f``) beside
  its tap, so that the tree's net takes no long wire, and changes one macro on
  each tap per pass.
- After the macros, each gate is retimed against its registers' mean arrival:
  delay stages where it is early, stages taken away or the gate upsized where it
  is late, and for a gate of port registers off the port trees, a feed from an
  earlier tap within 50 um through a first stage beside it. Each leaf buffer
  that clocks port registers directly is retimed in the same way within 15 ps.
  The port trees' roots and the macros are retimed once more at the end.
- The fix stage reads the parasitics ahead of the constraints as well as after
  them, retimes the port trees' roots and the macros' clocks on the routed wires
  by stages at each chain's end, and repairs slew with a 30% margin and setup
  without margin before hold.

A first hookup trial let every late gate take an earlier tap at any distance.
Gates of the replay output stage then took taps 100 um or more away, and their
registers came up to 190 ps late (406 port registers more than 35 ps from the
mean). With taps limited to 50 um, one new pin on each tap per pass and the
port trees' own gates kept on their trees, the stage ended with the port
registers at most 38.1 ps from the mean at SS with placement parasitics (one
register more than 35 ps off, ``u_miss_rx.main_data[212]``), against 90.7 ps
on run 21. Run 21's figures and the trials of run 24 are for comparison.

In this run, one macro stayed at a clock lead of 82.6 ps
(``g_bank[7]``), because another macro on its tap that made no change still
blocked it in each pass. The committed hookup marks a tap only where a change is
made; rerun on the same database (``4_1_cts.odb`` and ``4_2_hookup.odb`` built
again in a scratch folder at 4 threads), it gave the same tree stage output
line for line and the same port-register figures, with that macro at 45.3 ps.
The routed database of this run was built with the hookup before that fix.

Tree and routing stages
-----------------------

With the trees built, the tree repair read setup -126.9 ps at SS and met
-65.2 ps after its setup repair (run 21: -159.0 and -22.1 ps), and 4,519 hold
buffers brought hold to +10.0 ps. The port paths now see their true budgets:
the worst path ran from ``replay_tready`` into ``u_replay.replay_tvalid``,
whose register had been clocked up to 100 ps late on run 21, which had lent its
input paths that time. Global routing ended with no overflow, and its repair
took setup from -62.5 to -47.8 ps (713 endpoints, TNS -3.10 ns). A look at that
database with placement parasitics showed 135 endpoints missing setup: 67 at
outputs, 56 from ``miss_tvalid``, ``replay_tready`` and ``install_valid``, and
12 between registers. In that session, the reference register of the port
budgets, chosen when the constraints were read and before any wire was
estimated, arrived 33 ps after the mean, which made the inputs look worse and
the outputs better than they are. Detailed routing ended with 0 violations in
27 min 27 s.

The fix stage read setup -37.6 ps and hold -18.3 ps on the routed wires. It
swapped 2,074 cells to SLVT, retimed 10 clock chains (the port trees at the
east and west edges by one stage each, and eight macros), repaired slew with
206 buffers, setup from -23.6 to -14.8 ps by resizing 152 cells, and hold with
469 buffers. Routed again whole, the design came out with 0 violations and no
antenna violation in 26 min. Its extraction then read setup -23.1 ps (75
endpoints, TNS -0.45 ns) and hold -13.8 ps (9 endpoints), with the constraints
read ahead of the parasitics.

Project checks on this database: ``make clock-report`` missed 3 targets: port
registers within 40.6 ps of the mean at SS and 34.2 ps at FF (limit 45, target
30, worst ``u_miss_rx.main_data[212]``), macro leads 37.8 to 60.9 ps at SS
(15 of 17 within 40 to 60 ps), gate leads 16.4 to 44.8 ps at SS, and clock-pin
slew 107.6 ps at TT at ``u_replay.g_stage[1].u_gate.u_icg``. Insertion at SS
was 425.8 ps on average over the core clock's registers (264.2 ps at FF).
``make check-targets`` passed (SLVT 5.1% of 90,321 standard cells, 48.9% of
the core covered) and ``make scan-shift`` passed (200 s).

Sign-off
--------

``signoff run signoff/fmp.toml --record -j 12`` ran from a checkout of commit
38a7e05 with this run's databases in the build folder, and reached its verdict
after 1 h 42 min::

    SIGNOFF OPEN fmp (not signed off): 24 passed; open: rtl, slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 27
   * - Setup WNS at SS, ``func``
     - -39.5 ps (185 endpoints, TNS -3.55 ns)
     - -13.2 ps (27 endpoints, TNS -0.10 ns), ``replay_tready`` into
       ``u_replay.stage_full``
   * - Output setup WNS at SS, ``func``
     - -55.5 ps (124 endpoints, TNS -2.37 ns)
     - -27.6 ps (126 endpoints, TNS -1.01 ns), ``u_replay.port_select[8]``
       to ``replay_tdata[94]``
   * - Setup WNS at TT and FF, ``func``
     - +54.9 and +96.2 ps
     - +62.1 and +96.7 ps (outputs +42.0 and +75.5 ps)
   * - Setup WNS in ``shift``, SS, TT and FF
     - +236, +422 and +512 ps
     - +241, +430 and +516 ps
   * - Hold WNS at SS, TT and FF, both modes
     - +10.4, +10.8 and +3.0 ps, met
     - -13.8, -13.5 and -12.5 ps (1, 1 and 9 endpoints), on the scan input
       of ``u_lookup.u_cam.pending_key[41]``
   * - Pins over the slew limit at SS, TT and FF
     - 37, 36 and 39
     - 1, 0 and 0 (321.2 ps at ``u_miss_rx.main_data[16]`` SI)
   * - Port registers off the mean at SS, TT and FF
     - 102.5, 82.5 and 72.0 ps
     - 40.6, 36.8 and 34.2 ps, all 2,931 within 45.5 ps
   * - Clock-pin slew at TT (registers)
     - 52.3 ps
     - 88.3 ps at ``u_miss_rx.main_data[212]``, 1 of 14,437 pins over 60 ps
   * - Drop on VDD and VSS
     - 1.23% and 1.52%
     - 1.40% (9.8 mV) and 1.54% (10.8 mV)
   * - SLVT share
     - 4.4% of 91,028 cells
     - 5.1% of 90,321 cells
   * - Power at TT
     - 162.3 mW
     - 162.5 mW

The port registers now pass sign-off's skew limit at every corner. The setup
misses that are left are all on the replay port, whose input ``replay_tready``
arrives 590 ps into the cycle and whose outputs must leave 590 ps before the
next: the port registers no longer lend these paths the time that a late clock
gave them. The hold misses are on scan inputs that the fix stage's hold repair
met on estimated wires before it routed the design again. The one register
clock pin over the clock slew limit, ``u_miss_rx.main_data[212]``, is also the
port register farthest from the mean; it hangs on the west edge's port tree.

The ``rtl`` check failed again in the whole run (3 of 6 items; 8,676 of
14,188 registers' next states and 426 of 902 outputs proved different, 279
registers of the RTL and 261 of the final netlist without a partner), while
``equiv`` and ``gatesim`` passed on the same netlist. Run alone on the same
database (``signoff run signoff/fmp.toml --only rtl``, 260 s), it failed with
the same figures, where run 23's database had passed alone. Among the registers
without a partner are registers of the same name on both sides, such as
``u_cell_alloc.queue_write[0][0]``, and registers that synthesis named itself,
such as ``_137237_``. The final netlist has the same 14,437 flip-flops as run
23's, and none of the repairs' clones is a flip-flop. The cause was not found.
``make handoff`` wrote the
views of this database, with a timing model and a SPEF for each of the three
corners.

Second fix round (run 28)
-------------------------

The fix stage of commit 38a7e05 ran once more with this run's fix-stage
database as its routed input, in a scratch build folder at 10 threads. It
swapped 290 more cells to SLVT (4,937 in all), retimed two clock chains, added
83 slew and hold buffers (44 of them for hold) and routed the design again with
0 violations in 22 min 49 s. Its own extraction then read hold +0.78 ps with no
endpoint missing and setup -28.1 ps (23 endpoints, TNS -0.25 ns), with the
constraints read ahead of the parasitics, which times the outputs worse than
sign-off does. This database has not been through sign-off, and the final
database and the figures above are run 27's.

Not run
-------

The reduced outline was not built again from this run's final database.
