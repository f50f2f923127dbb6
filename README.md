# fmp: flow-miss parking and replay block

`fmp` holds the packets of a 200G match-action pipeline that missed the flow table until the host
installs a rule for their key, then replays them in order to the pipeline head. Misses are written into
a 64 KB cell buffer of eight 256x256 SRAMs, their keys are merged in a two-way hashed table with an
overflow CAM, a new key raises an upcall to the host, and an install streams the key's cells back out
and returns a drained message that lets the pipeline activate the rule. The block is written in
SystemVerilog for ASAP7 at 1.1 GHz (909 ps) with 17 SRAM macros. The specification is in `doc/`
(start with `doc/plan.rst` and `doc/interface.rst`).

![Routed base outline](runs/routed.png)

The picture shows the routed base outline of run 23 (standard-cell density in grey without fill, buffer
banks blue, key macros red, state macros orange, descriptors green, staging purple, pins red on the
edges).

## Status

The design is **not signed off**. What is open is listed in `signoff/pending`. The current RTL (commit
a8de853) was built from synthesis to detailed routing in run 21, with the flow of commit b2c3c84. Run 23
took run 21's routed database through the fix stage of commit bb99c16, which repairs slew and hold on
the routed wires and routes the design again whole, and the whole sign-off ran on its final database
(`signoff run signoff/fmp.toml --record`, 8 jobs, 2 h 20 min):

    SIGNOFF FAIL fmp (not signed off): 24 passed; failed: rtl; open: slack, clocks, electrical

Hold now passes at every corner in both modes. The `rtl` check failed in that run (100 registers
proved different, 299 registers of the RTL without a partner), while `equiv` and `gatesim` passed on the
same netlist, and run alone on the same database and checkout it passed 6 of 6 items in 167 s. Its cause
is not known, the item stands in `signoff/pending`, and the next whole run decides it. Setup at SS and the port registers' clock skew stay
open, both from one cause: the tree clocks the port registers, worst the replay output stage at the west
edge, up to 102.5 ps from the mean clock arrival that the port budgets count from. Trees of their own for
each edge's port registers brought them within 39.2 ps with placement parasitics (run 24), but that work
is not in the flow and has not been routed. The reduced outline was built once from run 21's final
database and checked in part (run 26), and its sign-off has not passed. Figures of run 23 are in
`runs/signoff.csv`.

| Target | Required | Measured | Run |
|---|---|---|---|
| Setup at SS, `func` | 0 | -39.5 ps (185 endpoints, TNS -3.55 ns), `upcall_tready` into `u_upcall.upcall_tdata[64]` through three hold buffers | run 23, sign-off's `slack` |
| Output setup at SS, `func` | 0 | -55.5 ps at `replay_tdata` (124 endpoints, TNS -2.37 ns), because the replay output stage's registers are clocked up to 102.5 ps after the mean | run 23, sign-off's `slack` |
| Setup at TT and FF, `func` | 0 | +54.9 ps and +96.2 ps (outputs +13.4 and +46.7 ps) | run 23, sign-off's `slack` |
| Setup in `shift` at SS, TT and FF | 0 | +236, +422 and +512 ps | run 23, sign-off's `slack` |
| Hold, `func` and `shift` | 0 | +10.4 ps at SS, +10.8 ps at TT, +3.0 ps at FF, met | run 23, sign-off's `slack` |
| Slew | 320 ps | 37 pins over at SS (worst 347 ps at `_085180_/C`), 36 at TT, 39 at FF, in both modes | run 23, sign-off's `electrical` |
| Router violations | 0 | 0 after detailed routing and in the final database; sign-off's `routing` passes | run 23 |
| Port registers against the mean clock arrival (sign-off's `clocks`) | within 45.5 ps | 102.5 ps at SS (846 of 2,931 over), 82.5 ps at TT, 72.0 ps at FF, worst `u_replay.g_stage[0].entry_data[100]` | run 23 |
| Power, sustained workload | | 162.3 mW at TT | run 23, sign-off's `power` |
| Whole sign-off run | SIGNOFF PASS | FAIL, as above; rtl failed, slack, clocks and electrical open | run 23 |
| Static IR drop | 3% per rail | VDD 1.23% (8.6 mV), VSS 1.52% (10.7 mV) | run 23, sign-off's `ir` |
| Final netlist against the RTL (`rtl`), equivalence (`equiv`) | every register paired and equal | `equiv` passes; `rtl` failed in the whole run and passed alone on the same database | run 23 |
| DRC and LVS | no error beyond a stock block's | both pass | run 23 |
| SLVT share | at most 25% | 4.4% of 91,028 standard cells | run 23, `make check-targets` |
| Outline | aspect 1.3, 48% | die 260.928 x 339.120 um, fixed as a constant of the plan; 48.9% of the core covered | run 23, `make check-targets` |
| Macro clock lead | 40 to 60 ps at SS | 37.4 to 77.8 ps routed and extracted, 7 of 17 within | run 23, `make clock-report` |
| Clock-gate lead over its registers | | 16.2 to 44.2 ps over 907 gates at SS, routed and extracted | run 23, `make clock-report` |
| Clock-pin slew at TT | at most 60 ps | 114.8 ps at a clone of `u_replay.g_install[3].u_gate` | run 23, `make clock-report` |
| Scan shift through every chain | every chain shifts | passes on the final netlist (224 s) | run 23, `make scan-shift` |
| Reduced outline | signed off, pins unchanged | routed clean from run 21's final database; pin comparison passes and rejects its planted faults; setup -105.4 ps at SS, hold -14.3 ps at FF, port registers 121.6 ps from the mean, 6 pins over the slew limit (sign-off's timing checks only); 55.7% of the core covered | run 26 |
| Cells at synthesis, `CAM_DEPTH` 8 (chosen) | about 50,000 | 67,709 (13,244 flip-flops, 36 clock gates) at the freeze; 39,354 um2 with macros for the current RTL | runs 10 and 19 |
| Beats parked per cycle | 1.0 | 1.000 at each of seeds 1 to 5 | bench runs `workload`; sign-off's `goals` in run 23 |
| Beats replayed per cycle | 1.0 | 1.000 at each of seeds 1 to 5 | bench runs `workload`; sign-off's `goals` in run 23 |
| Install to first replay beat | at most 9 cycles | 8 at each of seeds 1 to 5 | bench runs `workload`; sign-off's `goals` in run 23 |
| Coverage | 90% of lines and branches | 100% of lines (2,088), 99.74% of branches (772 of 774) | `make bench`, commit a8de853; `coverage` passed in run 23 |
| Mutants caught | 85% of 30, 70% of 20 in control | 30 of 30, and 20 of 20 in control. Mutant 106, which let the aging scan start a queued entry in way 0 ahead of a free in way 1 of its set, is caught by the bench test `scan_order` | `make bench THREADS=4` on the tests of commit 878f643 with the RTL of commit a8de853; `mutants` passed in runs 21 and 23 |
| Four-state check | no unknown control output after reset | passes; fails with the resets held off | `make fourstate`, commit a8de853 |

Timing figures use the fakeram macros' typical-only views with a 10% derate, so they are estimates,
and so are the drop figures, which rest on the macros' stated power.

The fourth design review found one fault that the RTL still has: kept upcall cells can fill the
allocator's prefetch slots, so that a packet is dropped for want of a cell while the free lists hold
about a thousand (`doc/design_review.rst`, fourth review, finding 2). The bench does not produce it.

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
through `.ci/run`. The RTL checks and the layout checks run side by side. `.ci/run` passed in 26 min 43 s from a clean clone of commit 2e00a67 with an empty home
folder on an otherwise idle machine, against the 20 minutes that CI aims at. With 11 threads the bench,
coverage and mutants were done after 897 s (1,702 s for the mutants alone at 8 threads before), so the
synthesis and timing-driven placement of the layout checks now set the time. Other targets:

| Target | What it does |
|---|---|
| `make model` | Model-checks the entry protocol and the lookup pipeline (outside CI) |
| `make flow-repair` | Runs setup repair on the placed database |
| `make flow-report` | Reports cells, Vt mix and the worst paths |
| `make flow-cts`, `make flow-route`, `make flow-final` | Clock trees, routing, fill, the final views and the GDS |
| `make signoff` | Rebuilds everything to GDS, runs the whole sign-off and then the scan shift, target and clock checks, then the same for the reduced outline with its pin comparison |
| `make handoff` | Writes the hand-off views of the final database: GDS, abstract LEF, netlist, pin plan, the SPEF and Liberty of each corner, one corner a session, and the constraints of each mode resolved on the database (`doc/integration.rst`) |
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
