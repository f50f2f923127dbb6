Slew and hold round on the routed wires, with sign-off
======================================================

This run took run 21's routed database (``5_2_routed.odb``, RTL of commit
a8de853, flow of commit b2c3c84 through detailed routing) through the fix
stage of commit bb99c16 and the final stage, at 10 threads, and ran the whole
sign-off on the result. The fix stage now repairs slew and load with a 10 ps
margin, then hold, routes the whole design again along its guides, and reads
the routed timing from a new extraction. The SRAM views are the kit's
typical-only fakeram models, so every timing, power and drop figure is an
estimate.

Fix stage
---------

The first attempt, with the fix stage of commit 0f38b76, routed clean, but the
final stage stopped on its placement check::

    [WARNING DPL-0005] Overlap check failed (4).
     _087581_ (AO21x2_ASAP7_75t_L) overlaps _087576_ (OR2x2_ASAP7_75t_L)
    [ERROR DPL-0033] detailed placement checks failed.

The repairs had resized 11 cells while every existing cell was locked, so the
legalizer could not move them. The fix stage now frees the resized cells before
it legalizes. The second attempt gave::

    [INFO RSZ-0034] Found 49 slew violations.
    [INFO RSZ-0038] Inserted 70 buffers in 49 nets.
    [INFO RSZ-0032] Inserted 691 hold buffers.
    eco: 11 resized cells placed again
    eco: 761 slew and hold buffers, 89936 nets routed again
    [INFO DRT-0199]   Number of violations = 0.
    [INFO ANT-0002] Found 0 net violations.

Detailed routing took 27 min 14 s. The flow's own extraction then read hold
+1.69 ps with no endpoint missing, and setup -83.00 ps (389 endpoints), which is
far worse than sign-off's reading, as in runs 21 and 22.

Sign-off
--------

``signoff run signoff/fmp.toml --record -j 8`` ran from the checkout of commit
bb99c16 beside other runs and reached its verdict after 2 h 20 min::

    SIGNOFF FAIL fmp (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21
     - Run 23
   * - Setup WNS at SS, ``func``
     - -9.2 ps (7 endpoints)
     - -39.5 ps (185 endpoints, TNS -3.55 ns)
   * - Output setup WNS at SS, ``func``
     - -58.3 ps (153 endpoints)
     - -55.5 ps (124 endpoints, TNS -2.37 ns)
   * - Setup WNS at TT and FF, ``func``
     - +63.4 and +100.3 ps
     - +54.9 and +96.2 ps (outputs +13.4 and +46.7 ps)
   * - Setup WNS in ``shift``, SS, TT and FF
     - +239, +426 and +513 ps
     - +236, +422 and +512 ps
   * - Hold WNS at SS, TT and FF, both modes
     - -18.9, -24.2 and -30.4 ps (26, 99 and 358 endpoints)
     - +10.4, +10.8 and +3.0 ps, met
   * - Pins over the slew limit at SS, TT and FF
     - 88, 38 and 66
     - 37, 36 and 39 (worst 347 ps at ``_085180_/C`` at SS)
   * - Port registers off the mean at SS, TT and FF
     - 107.7, 86.6 and 75.5 ps
     - 102.5, 82.5 and 72.0 ps (846 of 2,931 over at SS)
   * - Drop on VDD and VSS
     - 1.23% and 1.52%
     - 1.23% (8.6 mV) and 1.52% (10.7 mV)
   * - SLVT share
     - 4.3% of 90,267 cells
     - 4.4% of 91,028 cells
   * - Power at TT
     - 162.2 mW
     - 162.3 mW

Hold now passes at every corner in both modes. The setup miss at SS grew, and
its worst path shows why: ``upcall_tready`` passes three hold buffers
(``hold26700``, ``hold26296``, ``hold24720``, 65 ps) before its logic. The hold
repair had been allowed to break setup, and the flow's setup reading is too
pessimistic to have shown the cost. Run 25 repaired hold only where
setup allows it, which made setup worse, and the change was reverted.

The ``rtl`` check failed in this run (3 of 6 items, 100 registers proved
different and 8,687 undecided, 299 registers of the RTL without a partner,
3,569 s), while ``equiv`` and ``gatesim`` passed on the same netlist. Run again
alone on the same database and checkout (``signoff run signoff/fmp.toml --only
rtl``), it passed 6 of 6 items in 167 s with no point left unproved. The RTL is
that of run 21, whose ``rtl`` passed. The cause of the failure in the whole run
was not found.

Project checks on this database: ``make scan-shift`` passed (224 s),
``make check-targets`` passed (48.9% of the core covered), and
``make clock-report`` missed 13 targets: port registers 102.5 ps at SS and
72.0 ps at FF, macro leads 37.4 to 77.8 ps at SS (7 of 17 within 40 to 60 ps),
and clock-pin slew 114.8 ps at TT at a gate clone. ``make handoff`` wrote the
views of this database.
