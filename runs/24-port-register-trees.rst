Port registers on trees of their own
====================================

Run 21's port registers at the west edge were clocked up to 107.7 ps after the
mean register arrival at SS (routed and extracted), against a limit of 45.5 ps,
and the same lateness made the replay outputs miss setup. This run tried six
changes to the tree stages on run 21's repaired placement (``3_5_repaired.odb``),
each through the hookup stage at 4 threads, judged by the clock report
(``scripts/clock_report.tcl``) with placement parasitics. The changes stay on
an unmerged branch, and no trial went on to routing.

Cause
-----

The clock path to ``u_replay.g_stage[0].entry_data[100]`` on run 21's final
database shows where the time goes. The leaf-level branch buffer
``clkbuf_7_5__f_clk`` stands at (51, 166) um and drives 13 leaf buffers along
the west edge at x = 4 to 12 um and y = 94 to 132 um, so the net adds 66 to
76 ps before the leaf buffers, and the gate clone adds its own delay on top::

     13   36.1   49.2   41.1  456.5 ^ clkbuf_7_5__f_clk/Y (BUFx12_ASAP7_75t_L)
      3    7.2   24.2   89.1  545.6 ^ clkbuf_leaf_15_clk/Y (BUFx8_ASAP7_75t_L)
      7    4.9   20.1   31.6  577.2 ^ u_replay.g_stage[0].u_gate.u_icg_clone_23/GCLK (ICGx5_ASAP7_75t_L)

The tree builder places its branch buffers on a grid over the core, and the
bank field keeps them out of the west strip. The split of long nets in the tree
stage did not catch this net, because it measures the span of the loads alone
and not their distance from the driver.

Trials
------

.. list-table::
   :header-rows: 1

   * - Trial
     - Port registers off the mean, SS and FF
     - Macros within 40 to 60 ps
     - Worst clock-pin slew, TT
   * - Run 21 as built
     - 90.7 and 68.9 ps
     - 9 of 17
     - 139.3 ps
   * - a. Every tree buffer moved among its loads, from the leaves up
     - 78.3 and 54.8 ps (insertion 39 ps longer)
     - 8 of 17
     - 35.5 ps
   * - c. A tree for each edge's port registers, fed from the latest early
       enough tap of the main tree, root retimed by delay stages
     - 73.7 and 48.2 ps
     - 0 of 17
     - 136.1 ps
   * - d. As c, the 98th percentile set 20 ps after the mean, port leaf
       buffers retimed, all retimed again after the macros
     - 75.5 and 47.9 ps
     - 0 of 17
     - 126.6 ps
   * - e. Separate trees for ungated port registers and for the gates of
       gated ones, one macro changed per tap and pass
     - 76.6 and 101.1 ps
     - 0 of 17
     - 408.3 ps
   * - f. As e, leaf buffers more than 20 um from their loads moved among
       them, macro leads measured against each pass's mean
     - 39.2 and 40.2 ps
     - 16 of 17
     - 152.2 ps
   * - g. As f, port registers more than 30 um from their edge left on the
       main tree
     - 50.1 and 39.0 ps
     - 16 of 17
     - 103.4 ps

Trial b, which fed the port trees from the clock port, is left out of the
table: the tree builder had taken the roots for leaves of the main tree, and
the clock port's net grew to 70 fF and 221 ps. Trial f is the first to bring
the port registers inside the limit with placement parasitics, but routing has
added about 17 ps to this figure before (91 to 108 ps in run 21), so it would
still miss. Its worst clock-pin slew is at a register that sits 124 um from the
east edge on a port tree of 28 scattered registers, which trial g removed. The
tree of trial g then clocked ``u_park_writer.g_hold[1].entry_data[67]``, a
port register in the core's inner area, 50 ps late on the main tree.

What was learned
----------------

- Gated and ungated registers on one tree differ by the gate's delay, 30 to
  45 ps, because the tree builder takes a gate for a leaf. Trees of their own
  for each, each retimed at its root, brought the gated port trees within 10 to
  30 ps of their own mean.
- The macro hookup took up to 170 um of wire onto early tap nets, moved the
  mean by 15 ps after the leads were set, and swung the leads by up to 60 ps
  from pass to pass when macros shared a tap. Changing one macro per tap and
  pass and measuring against each pass's mean let it settle within 12 passes
  in trials f and g.
- The tree builder leaves leaf buffers up to 140 um from their loads, with a
  clock slew of 408 ps at the gates below one of them (trial e).

Next, the leaf and branch buffers should be placed among their loads before the
long nets are split (trial a gave the best clock slew), with the port trees of
trial f on top, and the result routed and extracted before the flow takes it.

Not run
-------

No trial went through the tree repair, routing or sign-off, and the hold and
setup figures of the trials were not read.
