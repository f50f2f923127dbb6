Second fix round, clock fixes and a Vt swap round, with sign-off
================================================================

This run took run 27's first fix round (``5_3_eco.odb`` and its extraction)
through the second fix round (``5_4_eco``) and the Vt swap round (``5_5_eco``)
of this commit, then the final stage, and ran the whole sign-off on the result.
Routing stages ran at 10 threads. The SRAM views are the kit's typical-only
fakeram models, so every timing, power and drop figure is an estimate. Run 27's
clock tree stages predate the hookup's tap-marking fix (run 27's record), so a
rebuild from synthesis gives other trees than this run's.

Diagnosis
---------

Read with the parasitics ahead of the constraints, as sign-off reads them, run
28's database showed what run 27's sign-off had left:

- The registers that take ``replay_tready`` (``u_replay.stage_full``,
  ``replay_tvalid`` and the 14 copies of the output stage's read pointer
  ``port_select``) were clocked 38 to 61 ps before the mean register arrival,
  and missed setup by up to 17.7 ps. ``stage_full`` had 209 ps to spare on its
  own paths; the read-pointer copies had 2 to 36 ps on theirs, which run to the
  replay outputs through the output multiplexer.
- ``u_miss_rx.main_data[212]`` hung on a west leaf 106 um from its buffer (111.6 ps
  of clock slew at SS, 88.3 ps at TT in run 27's sign-off).
- One gated leaf of the west port tree drove 22 clock gates of the replay output
  stage over 34 um, at up to 114.7 ps of clock slew at SS.

Changes
-------

The fix stage runs a second time on the first round's routed and extracted
result (``FLOW_ECO_ROUND=2``), and ``flow/eco_clocks.tcl`` adds, ahead of its
repairs:

- a clock pin more than 40 um from its leaf goes to the nearest leaf of its tree
  whose arrival is within 15 ps (one pin moved, to a leaf 10 um away),
- a clock net with more than 60 ps of clock slew at SS has its farther half of
  pins moved to a copy of its driver (six nets of the port trees' gated branches),
- a register that misses setup from an input port gets one ``BUFx2`` stage ahead
  of its clock pin for each 18 ps that it misses by, as long as its hold at D
  keeps 10 ps and its launched paths lose at most 20 ps (seven registers, one
  stage each).

The second round may swap pins and clone gates in its setup repair. A third
round (``FLOW_ECO_ROUND=3``) only swaps LVT cells for their SLVT twins on the
extracted result, which keeps every wire.

Results
-------

.. code-block:: text

   eco: 7 capture clocks delayed
   final |  0 |  75 | 0 | 0 | 6 | +0.0% | -3.311 | ... | replay_tdata[82]      (setup repair, before routing)
   eco: 98 slew and hold buffers, 92868 nets routed again
   [INFO DRT-0199]   Number of violations = 0.
   eco: 128 cells swapped to SLVT on the paths to 73 endpoints             (third round)
   SIGNOFF FAIL fmp (not signed off): 24 passed; failed: clocks, electrical; open: rtl, slack

``clocks`` and ``electrical`` failed only on their pending rows, under which
nothing failed any more: every port register lies within 45.5 ps of the mean,
no clock pin is over 60 ps at TT and no pin is over the slew limit. The rows
are removed. Run again on the same database with the corrected list
(``signoff run signoff/fmp.toml --only clocks,electrical,slack -j 12``, 63 min),
``clocks`` passed 16 of 16 items, ``electrical`` 13 of 13, and ``slack`` stayed
open on the two setup items below.

.. list-table::
   :header-rows: 1

   * - Figure (sign-off)
     - Run 27
     - Run 29
   * - Setup at SS, ``func``
     - -13.2 ps (27 endpoints)
     - -4.2 ps (3 endpoints, TNS -0.011 ns)
   * - Output setup at SS, ``func``
     - -27.6 ps (126 endpoints)
     - -25.2 ps (42 endpoints, TNS -0.46 ns)
   * - Setup at TT and FF
     - +62.1 and +96.7 ps
     - +37.4 and +68.3 ps (both at the replay outputs)
   * - Hold at SS, TT and FF (both modes)
     - -13.8, -13.5 and -12.5 ps
     - +9.2, +8.4 and +2.9 ps
   * - Port registers from the mean at SS, TT and FF
     - 40.6, 36.8 and 34.2 ps
     - 42.1, 30.5 and 24.7 ps
   * - Clock-pin slew at TT (registers)
     - 88.3 ps
     - 45.4 ps
   * - Pins over the slew limit at SS
     - 1
     - 0
   * - Drop, VDD and VSS
     - 1.40% and 1.54%
     - 1.39% and 1.37%
   * - SLVT cells
     - 5.1%
     - 5.6% (5,081 of 90,419)
   * - Power at TT
     - 162.5 mW
     - 162.6 mW

The project's own checks on the same database: ``scripts/scan_shift`` passed
(every chain shifts, 175 s), ``scripts/check_targets.tcl`` passed, and
``scripts/clock_report.tcl`` missed two targets: the clock leads of
``g_bank[4]`` (37.4 ps) and ``u_lookup.u_state_way0`` (38.9 ps) against 40 to
60 ps, with the other 15 macros within, and the port registers at 42.1 ps from
the mean against the 30 ps target (within the 45 ps limit). Clock-pin slew is
45.4 ps at TT, gates included, and the gates lead their registers by 16.4 to
44.2 ps. These ran as their scripts on the database, not through make, since
the flow scripts are newer than run 27's databases.

What is left
------------

The replay outputs still miss by up to 25.2 ps. The worst path starts at
``port_select[8]``, clocked 18.7 ps after the mean, whose buffer drives 65
loads along the west edge with up to 51 ps of wire to the farthest. Each copy
of the read pointer both takes ``replay_tready`` (590 ps into the cycle) and
drives its part of the output multiplexer to the port (590 ps before the next
edge), so a clock offset moves slack only from one side to the other:
``port_select[1]`` still misses its input by 4.2 ps.

The setup repair before routing left the outputs 3.3 ps short, and routed again
they came out 25 ps short. Run 30 split each buffered net of more than 16 loads
on the worst paths to late outputs (six nets), with a setup margin of 10 ps:
the repair then met every endpoint with 8.3 ps to spare before routing, and
the flow's reading after routing and the swap round was -19.6 ps (26
endpoints) with hold at -0.16 ps. The nets that the split makes have no
parasitics in the repair's session, which reads the extracted ones for the
rest, so the repair sees them as ideal. Run 30's changes are not in the flow.
The fix at its cause is in the RTL: a read-pointer copy for each smaller group
of port bits, or port registers that do not also take ``replay_tready``.

The ``rtl`` check failed again with its default draw (see the pending list).

Run 31 laid out the reduced outline again from run 27's final database through
the clock tree stages (setup -67.0 ps at SS with placement parasitics, hold
met) and was stopped in detailed routing, so that the base's sign-off had the
cores. The reduced outline has to be built from the base's final netlist once
the base closes.
