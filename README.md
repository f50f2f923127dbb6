# fmp: flow-miss parking and replay block

`fmp` holds the packets of a 200G match-action pipeline that missed the flow table until the host
installs a rule for their key, then replays them in order to the pipeline head. Misses are written into
a 64 KB cell buffer of eight 256x256 SRAMs, their keys are merged in a two-way hashed table with an
overflow CAM, a new key raises an upcall to the host, and an install streams the key's cells back out
and returns a drained message that lets the pipeline activate the rule. The block is written in
SystemVerilog for ASAP7 at 1.1 GHz (909 ps) with 17 SRAM macros. The specification is in `doc/`
(start with `doc/plan.rst` and `doc/interface.rst`).

![Placed base outline](runs/placed.png)

The picture shows the base outline of run 19 after the clock trees (cell density in grey, buffer banks blue, key
macros red, state macros orange, descriptors green, staging purple, pins red on the edges).

## Status

The design is **not signed off**. What is open is listed in `signoff/pending`. The RTL changed after
its freeze, for reasons that the routed layout and the bench gave (see RTL freeze below). The
current RTL (commit a8de853) has been placed and taken through the clock trees (run 19) but not
routed, and the RTL before it reached global routing (run 18), where the clock tree lost the
balance that it had with placement parasitics. The routed figures below are of the frozen RTL of
commit b39dafd (runs 11 and 12), and the one whole sign-off run that reached its verdict (run 08)
ran on the routed layout of the earlier RTL of run 05. The reduced outline's flow has run only on a
stand-in for the base's final database, through its clock trees, and its sign-off has not run.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, `func`, after placement | WNS no worse than -45 ps | +0.1 ps, TNS 0 (frozen RTL); -6.2 ps, TNS -13.3 ps, 4 endpoints (current RTL) | runs 10 and 19 |
| Setup at SS after the clock trees, placement parasitics | 0 | -46.7 ps, TNS -4.8 ns after the tree's setup and hold repair (current RTL); -79.4 ps in run 18, -157.8 ps in run 17 | runs 17 to 19 |
| Setup and hold at SS with global-route parasitics | 0 | setup -231.3 ps, hold -74.7 ps before repair, 1,294 of 14,362 core registers clocked 40 to 117 ps later than with placement parasitics (current RTL); setup -299.5 ps, hold -105.5 ps (9,482 endpoints) with no overflow in run 18 | runs 18 and 19 |
| Clock-gate lead over its registers | | 16.4 to 46.6 ps over 907 gates, after the tree (about 100 to 210 ps in run 11) | run 19 |
| Cells at first synthesis, `CAM_DEPTH` 16 | about 50,000 | 71,866 (13,020 flip-flops) | run 01 |
| Cells at synthesis, `CAM_DEPTH` 8 (chosen) | about 50,000 | 67,709 (13,244 flip-flops, 36 clock gates) at the freeze; 39,354 um2 with macros (38,001 at the freeze) for the current RTL | runs 10 and 19 |
| Beats parked per cycle | 1.0 | 1.000 at each of seeds 1 to 5 | bench runs `workload`, commit a8de853 |
| Beats replayed per cycle | 1.0 | 1.000 at each of seeds 1 to 5 | bench runs `workload`, commit a8de853 |
| Install to first replay beat | at most 9 cycles | 8 at each of seeds 1 to 5 | bench runs `workload`, commit a8de853 |
| Coverage | 90% of lines and branches | 100% of lines (2,088), 99.74% of branches (772 of 774) | `make bench`, commit a8de853 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, and 20 of 20 in control. Mutant 106, which let the aging scan start a queued entry in way 0 ahead of a free in way 1 of its set, is caught by the bench test `scan_order` | `make bench THREADS=4` (lock, design, bench, coverage and mutants), commit a5d0222 with the RTL of commit a8de853 |
| Four-state check | no unknown control output after reset | passes; fails with the resets held off | `make fourstate`, commit a8de853 |
| SLVT share | at most 25% | 7.4% of 86,694 standard cells on the routed database, after the fix stage's swaps | run 11 |
| Outline | aspect 1.3, 48% | die 260.928 x 339.120 um, fixed as a constant of the plan; 48.4% of the core covered after routing the frozen RTL | run 11 |
| Macro clock lead | 40 to 60 ps at SS | 43.9 to 121.2 ps routed and extracted, 4 of 17 within (frozen RTL, open); 51.3 to 63.8 ps after the tree with placement parasitics, 9 of 17 within | runs 11 and 19 |
| Port registers against the mean clock arrival | within 45.5 ps | 84.2 ps at SS, routed and extracted (frozen RTL, open); 90.8 ps after the tree with placement parasitics | runs 11 and 19 |
| Clock-pin slew at TT | at most 60 ps | 139.3 ps after the tree with placement parasitics, at a clone of `u_replay.g_install[3].u_gate` | run 19 |
| Routed design | routed GDS | GDS of the RTL of commit b39dafd; `drc` and `lvs` pass; 8 router violations (M4 spacing at the bank macros' `read_data[0]` pins) left | runs 11 and 12 |
| Setup after routing | 0 | -323.4 ps at SS (1,523 endpoints, TNS -108.6 ns), -133.5 ps at TT, -65.0 ps at FF; output setup and shift setup met | runs 11 and 12, sign-off's `slack` |
| Hold after routing | 0 | -150.2 ps at SS, -163.1 ps at TT, -171.0 ps at FF (361 endpoints), the same in `shift` | runs 11 and 12, sign-off's `slack` |
| Whole sign-off run | SIGNOFF PASS | FAIL: rtl, routing, ir, slack, clocks, electrical and record failed, goals open, 21 checks passed (run 08); the runs on runs 11 and 12 stopped before their verdicts | runs 08, 11 and 12 |
| Static IR drop | 3% per rail | VDD 2.19% (15.3 mV), VSS 3.02% (21.2 mV) with the former grid (open); the present grid is estimated at 1.27% and 1.36% on a placed database, not by sign-off | run 08; the grid estimate is described in the plan |
| Power, sustained workload | | 157.3 mW at TT (macros 118.3 mW) | run 08 |
| Final netlist against the RTL (`rtl`) | every register paired and equal | RTL of commit d5ac29f: passes on its placed database, every point proved; the current RTL is not yet checked | run 14 |
| Scan shift through every chain | every chain shifts | passes on the final netlist of runs 11 and 12 (335 s and 300 s); its fault test failed, as it must, on run 08 | runs 08, 11 and 12 |

Timing figures use the fakeram macros' typical-only views with a 10% derate, so they are estimates,
and so are the drop figures, which rest on the macros' stated power.

![Routed base outline](runs/routed.png)

The second picture shows the routed base outline of run 11 (standard cells without fill).

## RTL freeze

The RTL was frozen at commit b39dafd and again at commit d5ac29f, which declares five register
arrays of the lookup packed so that the RTL comparison can pair every register (run 14). The
changes after the freeze each have a reason from a report or a failing figure.

| Change | Reason |
|---|---|
| Every clock-gate enable comes from a register, directly or through one or two gates, and no port input reaches one. The CAM takes its write one cycle after the lookup's write stage, from registers. The miss port's head register and the install and drained registers load through hold multiplexers. | Routed setup of runs 11 and 12: the worst paths ended on gate enables (the CAM key gates, the install queue, the miss receiver's head and the replay port), which a gate clocked ahead of its registers cannot meet |
| The replay port register and skid register became a stage of two entries read through 14 copies of a read pointer, so that `replay_tready` reaches 17 flip-flops. | Run 15: `replay_tready` drove 428 hold-multiplexer selects and missed setup by 215 ps |
| Replay reads win at the bank ports, and a park beat that meets one waits in a hold of three beats. The allocator keeps new cells out of the banks that can still receive a held beat. | The workload replayed 0.999 beats per cycle (0.994 at seed 3) |
| The aging scan goes ahead of other operations after 31 cycles without one, and a packet that the receiver dropped is counted only in the receiver's drop counter. | An aging scan could starve under a stream of misses to one state macro, and one packet could be counted in two drop counters |
| The lookup's write stage takes its matches against the write buffer, the previous cycle's state write and the previous new entry from flip-flops, computed one cycle ahead from the operation in the compare stage. Assertions compare them with the address compare in every bench run. | Run 18's placement repair left the buffer's address compare into the buffered words at -25 ps (323 endpoints), on paths of 20 logic levels with little wire |

Two faults that the third design review found in the RTL were fixed after run 17, each with a bench
run that fails on the RTL before the fix. An install taken right after a new key's lookup could replay
and free the key's cells before its upcall copy had read them, so the message carried another packet's
bytes (finding 7, bench run `upcall_reuse`). The allocator now offers no cell that a waiting copy still
has to read. A park beat held at a bank port, and every upcall read of its bank, could wait without
bound while park beats entered its channel in every cycle (finding 12, bench run `held_beat`). The
oldest held beat now claims its channel after eight cycles, and an upcall read waits only for a held
beat of its own row. Neither change has been synthesized or placed yet.

The synthesized area, macros included, grew from 38,001 um2 at the freeze to 39,103 um2 (runs 14
and 17). The outlines stay as frozen: a base die of 260.928 x 339.120 um (core 258.768 x 336.960 um)
and a reduced die of 260.928 x 298.080 um, 41.04 um shorter. They are constants of the plan, derived
from run 11's routed layout of the frozen RTL (12,133.9 um2 of standard cells, 344.6 um2 of taps and
29,518.0 um2 of macros, 48% of the base core and 55% of the reduced).

## Tools

The project needs the machine's `signoff` command (the sign-off), OpenROAD and OpenROAD-flow-scripts
with the ASAP7 platform, Yosys with `read_slang`, Verilator, Icarus Verilog, and, for `make model`
only, the Debian package `rumur`.

## Test command

    make test

This runs the lock, design, bench and coverage checks of `signoff` with the mutants, the four-state check in
Icarus, synthesis and the flow through placement with its constraint and layout checks, `signoff run
--early` on the placed database, the floorplan and scan check, and that check's fault test. CI runs it
through `.ci/run`. The RTL checks and the layout checks run side by side, and `.ci/run` took 22 minutes
from a clean checkout of commit 1b0d277 with an empty home folder, and 26 to 29 minutes for later commits while other runs loaded the machine, against the 20 that CI aims at. The
bench with its coverage and mutants, 21 minutes at 8 threads, sets that time. Other targets:

| Target | What it does |
|---|---|
| `make model` | Model-checks the entry protocol and the lookup pipeline (outside CI) |
| `make flow-repair` | Runs setup repair on the placed database |
| `make flow-report` | Reports cells, Vt mix and the worst paths |
| `make flow-cts`, `make flow-route`, `make flow-final` | Clock trees, routing, fill, the final views and the GDS |
| `make signoff` | Rebuilds everything to GDS, runs the whole sign-off and then the scan shift, target and clock checks, then the same for the reduced outline with its pin comparison |
| `make handoff` | Writes the hand-off views of the final database: GDS, abstract LEF, netlist, pin plan, and the SPEF, Liberty and constraints of each corner, one corner a session |
| `make flow-reduced`, `make handoff-reduced` | Builds the reduced outline to GDS from the base's final database (`REDUCED_BASE`), and writes its hand-off views |
| `make signoff-reduced` | Runs the reduced outline's sign-off, its pin comparison and the project's own checks on it |
| `make check-pins` | Compares the pins of the two final databases and checks that the comparison fails on moved and swapped pins |
| `make bumps`, `make bumps-reduced` | Write the bump feed points of each outline's drop analysis from its power grid |
| `make scan-shift`, `make check-targets`, `make clock-report` | The project's own checks of the scan chains, the Vt mix, outline and pins, and the clock tree, each with a `-fault` target that must fail |

## Layout of the repository

| Folder | Content |
|---|---|
| `rtl/` | The RTL, one module per file, with the SRAM, clock-gate and synchronizer wrappers |
| `tb/` | The top-level testbench, its reference model, and the model of `fakeram7_64x256` |
| `tests/` | The four-state check and the fault scripts of the project's own checks |
| `model/` | The two Murphi models |
| `constraints/` | SDC for `func` and `shift` |
| `flow/` | Synthesis settings and the flow's own stages, and in `flow/reduced/` the reduced outline's own netlist and pin stages |
| `scripts/` | The floorplan, target and clock checks, the pin comparison of the two outlines, the scan shift simulation, the bump feed points and the layout picture |
| `signoff/` | The sign-off configurations of both outlines, their bump models, the locked limits and the pending list |
| `runs/` | The table of runs and a record of each run that decided something |
| `doc/` | The specification, interface, integration notes, review tables and model notes |
