Whole sign-off of the final layout
==================================

The layout of run r13, rebuilt from the committed files with ``make groute final``, was signed off with
every check, ``signoff run signoff/mre_slice.toml -j 10 --record``, in 18 minutes. The figures went to
``runs/signoff.csv``. The project's own checks (``make own_checks``) ran on the same layout.

``make signoff`` was then run on a fresh checkout of the same commits with an empty build folder. It
rebuilt the kit, the netlist, the layout and the views, ran the sign-off and the own checks, and ended
with exit 0 in 38 minutes, with the same verdict and the same 21 recorded figures as below.

.. code-block:: text

   PASS  lock         2 of 2 items passed, 0 s
   N/A   rebuilt      no [[rebuilt]] view is listed
   N/A   frozen       the configuration freezes nothing
   N/A   antenna      the kit has no antenna rules
   PASS  placement    4 of 4 items passed, 44 s
   PASS  size         2 of 2 items passed, 48 s
   PASS  structure    6 of 6 items passed, 52 s
   PASS  grid         7 of 7 items passed, 69 s
   PASS  design       14 of 14 items passed, 90 s
   PASS  bench        15 of 15 items passed, 109 s
   PASS  crossings    5 of 5 items passed, 121 s
   PASS  equiv        6 of 6 items passed, 186 s
   PASS  coverage     3 of 3 items passed, 207 s
   PASS  electrical   13 of 13 items passed, 258 s
   PASS  parasitics   3 of 3 items passed, 258 s
   PASS  corners      13 of 13 items passed, 261 s
   PASS  slack        36 of 36 items passed, 262 s
   PASS  lvs          7 of 7 items passed, 264 s
   PASS  rtl          6 of 6 items passed, 282 s
   PASS  macros       15 of 15 items passed, 372 s
   PASS  routing      6 of 6 items passed, 532 s
   PASS  gatesim      22 of 22 items passed, 682 s
   PASS  power        4 of 4 items passed, 706 s
   PASS  ir           2 of 2 items passed, 890 s
   PASS  exceptions   3 of 3 items passed, 918 s
   PASS  clocks       16 of 16 items passed, 918 s
   PASS  constrained  19 of 19 items passed, 918 s
   PASS  sdc          23 of 23 items passed, 920 s
   PASS  drc          3 of 3 items passed, 1014 s
   PASS  mutants      2 of 2 items passed, 1065 s
   N/A   levels       no macro is a hardened block with a gds and no netlist
   PASS  goals        4 of 4 items passed, 0 s
   N/A   faults       no [[fault]] is listed for this run
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - bound
   * - setup slack, worst over modes and corners (``func``, ``SS_aged``)
     - +120.6 ps
     - >= 0
   * - hold slack, worst (``func``, FF)
     - +6.3 ps
     - >= 0
   * - hold slack at ``SS_aged``
     - +28.8 ps
     - >= 0
   * - clock latency, skew and pin slew (sign-off's own figures, registers only)
     - 250.3 ps, 31.1 ps, 27.9 ps
     -
   * - power of the workload at TT
     - 87.8 mW (76.0 mW of it in the macros)
     -
   * - static IR drop, worst rail
     - 1.19% (8.3 mV)
     - 2%
   * - DRC markers judged
     - 0 (74,518 in 13 rules that stock blocks break too, not judged)
     - 0
   * - die area
     - 43,635 um2
     - 43,636 (the outline goal)
   * - clock skew and insertion over flip-flops and macros at ``SS_aged`` (own check)
     - 50.6 ps, 285.3 ps
     - 80 ps, 350 ps
   * - trunk clock nets off M6 and M7 (own check)
     - 0
     - 0
   * - clock transition at ``SS_aged`` (own check)
     - 40.8 ps
     - 50 ps
   * - scan chains flushed intact (own check)
     - 16 of 16
     - all
   * - control outputs unknown after reset (own check)
     - 0
     - 0
   * - flip-flops behind clock gates (own check)
     - 99.17%
     - >= 90%
   * - standby standard-cell power, idle over workload at TT (own check)
     - 13.50% (2.752 over 20.380 mW)
     - <= 15%
   * - SLVT share (own check)
     - 5.31% (2,862 of 53,936)
     - <= 28%
   * - utilization and die aspect (own check)
     - 51.36%, 1.494
     - 52% +- 1, 1.5:1 within 1%

What was not judged: DRC ran on 94 of the die's 468 windows, as the command samples them; LVS traced
metal to the cells' pins, since ASAP7 has no LVS deck, and the SRAM macros are black boxes with no
layout; power and drop rest on the macros' stated powers and on typical-only macro timing views, so they
are estimates; the workload's activity comes from a run without cell delays, so glitch power is left out.
Two control mutants survive (an always-open register clock-gate enable, and the reset stretch that only a
pulse shorter than the specified four cycles reaches); the bars are met without them.
