Hold repair held to setup
=========================

Run 23's sign-off found that the fix stage's hold buffers had broken setup on
port inputs. This run repeated run 23's fix stage on run 21's routed database
with one change, ``repair_timing -hold -hold_margin 5`` without
``-allow_setup_violations`` (commit ba826b4), at 10 threads, and ran sign-off's
``slack``, ``clocks``, ``electrical``, ``routing`` and ``rtl`` on the result
(``signoff run signoff/fmp.toml --only slack,clocks,electrical,routing,rtl``,
10 jobs). The SRAM views are typical only, so the figures are estimates.

The repair still inserted 696 hold buffers (run 23: 691) and routed clean. The
flow's own extraction read setup -73.27 ps and hold +1.37 ps. Sign-off read:

.. list-table::
   :header-rows: 1

   * - Figure
     - Run 23
     - Run 25
   * - Setup WNS at SS, ``func``
     - -39.5 ps (185 endpoints)
     - -80.0 ps (214 endpoints, TNS -4.91 ns)
   * - Output setup WNS at SS
     - -55.5 ps (124 endpoints)
     - -46.4 ps (122 endpoints)
   * - Hold
     - met at every corner
     - met at every corner
   * - Pins over the slew limit at SS, TT and FF
     - 37, 36 and 39
     - 50, 49 and 81
   * - ``rtl``
     - failed in the whole run, passed alone
     - passed (197 s)

The worst path, ``install_valid`` into ``u_replay.g_install[1].entry_action[4]``,
passes four buffers of this round (``hold26856``, ``hold26712``, ``hold26713``,
``hold26714``). The flow's timing, with both corners loaded, saw enough setup
slack there to allow them, so holding the repair to setup does not protect
sign-off's setup. The input paths need hold delay because their port registers
are clocked away from the mean that the budgets count from (run 24), and the
buffers then take the setup margin. The change was reverted, and run 23's
database stays the base's final one.
