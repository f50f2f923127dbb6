Hold round with the design routed again whole
=============================================

This run repeated the fix stage's hold round of run 21 on run 21's routed
database, in a separate session at 4 threads, with one change: after the new
buffers' nets were routed globally, every wire of the design was destroyed and
the detailed router routed the whole design again along the guides. The flow's
fix stage of the next commit does the same.

The Vt swaps and the hold repair gave run 21's figures (1,760 swaps, 496 hold
buffers). Detailed routing started from 30,741 violations and ended clean after
53 min 59 s, while the sign-off of run 21 ran beside it::

    eco: every wire destroyed, 90108 nets, guides kept
    [INFO DRT-0199]   Number of violations = 0.

The result was extracted in a session of its own, which loads both corners:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 21 final (swaps only)
     - Run 22 (swaps, hold round, routed again)
   * - Setup WNS, TNS
     - -86.25 ps, -10.72 ns (353 endpoints)
     - -91.71 ps, -11.25 ns (367 endpoints)
   * - Hold WNS, TNS
     - -35.49 ps, -2.74 ns (442 endpoints)
     - -4.53 ps, -39.0 ps (26 endpoints)
   * - Router violations
     - 0
     - 0

Setup moved by 5 ps with the new wires, and hold lost nearly all of its misses.

Not run
-------

No final database, GDS or sign-off was made from this result, and the clock
report was not run on it.
