Clock tree trials
=================

Five ways of building ``core_clk`` were tried on the placed and repaired
database of run 05, each from the same start, at SS with placement parasitics
and clock wires timed on M5. Each kept the 17 macros off the tree during its
build and hung them on it afterwards, so that their clock pins lead the mean
register arrival.

.. list-table::
   :header-rows: 1

   * - Trial
     - Clock gates
     - Mean register arrival
     - Macro lead
     - WNS after the tree
     - Hold after the tree
   * - A, stock tree
     - 36, as synthesized
     - 559 ps
     - -3 to 55 ps (one tap each)
     - -388 ps
     - -142 ps
   * - B, gates cloned
     - 492, one for every 16 registers
     - 475 ps
     - 40.2 to 58.6 ps
     - -696 ps
     - -124 ps
   * - C, gates hung on tree nets
     - 492, taken off the tree
     - 425 ps
     - not reached
     - -709 ps
     - -484 ps
   * - D, gates hung by distance and capacity
     - 492, taken off the tree
     - 425 ps
     - not reached
     - not timed
     - not timed
   * - E, gates as leaves, stages ahead of them
     - 784, one for every 12 registers
     - 422 ps
     - 41.9 to 57.7 ps
     - -856 ps, -327 ps after ``repair_design``
     - -127 ps

With the stock tree the register arrivals spread from 279 to 691 ps. The tree
builder clocks each gate high in the tree and makes up the difference with a
buffered subtree and delay buffers behind it, so every enable loses that
subtree's delay:

.. code-block:: text

   u_replay.u_out_gate.u_icg/ENA                   -367.64 (VIOLATED)
   u_lookup.u_cam.g_entry[5].u_key_gate.u_icg/ENA   -364.77 (VIOLATED)
   u_lookup.u_state_way1.u_macro/wd_in[27]          -288.08 (VIOLATED)

Cloning the gates, one for every 16 registers, cut the register spread to
about 50 ps (most arrivals between 475 and 525 ps), but the gates were still
clocked about 285 ps ahead of their registers, and the miss port's enable,
which arrives 365 ps into the cycle, missed by 696 ps.

Trials C and D took the gates off the tree and hung each on an existing tree
net. Every gate added load and wire to a net that other registers share, the
arrivals moved under the hookup, and gated registers ended up to 679 ps late.
They were stopped.

Trial E left the gates on the tree as leaves and left the nets behind them
unbuffered, then put delay stages ahead of the gates whose registers were
early. Gated registers came within -12 and +91 ps of the mean. The gates'
shared enables then drove 64 gate pins (1.16 ns of slew), which
``repair_design`` mended, and a CAM key gate enable remained 327 ps short.
``repair_timing`` on that database made no progress in 40 minutes and was
stopped.

The macro hookup (a buffer at each macro clock pin, fed from a nearby tree net
that arrives early enough, with delay stages taking up the rest) reached the
planned lead of 40 to 60 ps at SS on all 17 macros in trials B and E.

Trial B is the flow's clock stage for now, and the first full pass (run 08)
uses it. The enable paths of the clock gates are the main open timing problem
after the tree. The fix needs the gate's clock near the leaf level, which the
tree builder does not do for gates, or enables that are registered or computed
earlier in the RTL.
