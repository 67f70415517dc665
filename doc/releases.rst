mre_slice release notes
=======================

``mre_slice`` is one multicast replication slice of a cell-switch fabric element, built flat on ASAP7 at
900 MHz and, from release 1.2, at 1 GHz as well in the same footprint. Run records are in ``runs/``.

Release 1.5
-----------

Release 1.5 mends four faults of the RTL that every earlier configuration carries, the nine of releases
1.0 to 1.4 (``mre_slice``, ``mre_slice_eco1``, ``mre_slice_1g``, ``mre_slice_lp``, ``mre_slice_1g_lp``,
``mre_slice_sp``, ``mre_slice_1g_sp``, ``mre_slice_eco2`` and ``mre_slice_1g_eco2``), in both grades:

- A grant that the scheduler decided before a short core reset could land on the cleared credit counter
  and wrap it to 63, after which the link sent 63 copies with no credit returned.
- Head drops for disabled links always went to the lowest queue index with a request, so backlogged
  single queues of disabled links starved the drops of pair queues for as long as their traffic lasted,
  and a branch that had reached its head while its link was disabled was sent once the link was enabled
  again.
- A core reset dropped a raised acknowledge, and the core then answered the bridge's still-high request
  again, rewriting the answer registers while the bridge could still sample them.
- Two aged heads were ranked by queue index instead of by stamp.

The mend (``fix/fix_rtl.patch`` on ECO 2's RTL) needs new logic in the queue manager and the link
arbiters, which no metal fix on the spares could carry, so both grades are laid out anew in the same slot
from the mended RTL, with spare cells and the swap stage, as release 1.4's bases were: ``mre_slice_fix``
(900 MHz) and ``mre_slice_1g_fix`` (1 GHz). The behaviour is given in the specification (Queues, stamps
and arbitration; Register access) and the interface document (Order; Requests that meet). Four bench
tests, each failing on ECO 2's RTL and passing on the mended one, are in ``fix/fix_tb.patch``, and
``make fix_bench`` runs them with the APB answer checker bound into the bridge. The run record is
``runs/015_release_1_5.rst``.

``make signoff`` now builds and signs off release 1.5 alone. The earlier ``make signoff``, which rebuilds
releases 1.0 to 1.4 with the metal stages of ECO 1 and ECO 2, is ``make signoff_1_4``. It is outside the
release build and CI, its scripts and patches stay in the tree, and it ran last as ``make signoff`` in
r29, on a clean checkout of e825976; it was not run at release 1.5.

Run r30, ``make signoff`` from a clean checkout of ec16548 with an empty ``HOME`` and nothing beside it,
took 48.0 min and exited 0. Both sign-offs with ``--record`` ended in ``SIGNOFF PASS`` (signoff-fix-r30,
signoff-1g-fix-r30), both sets of own checks passed, and both abstracts matched the released slot's; the
DEFs are those of the layout runs fix-r1 and fix1g-r1. Against release 1.4's ECO 2 layouts, setup at
``SS_aged`` is +70.2 and +38.8 ps (+59.4 and +32.0), hold at FF +13.1 and +13.4 ps (+6.9 and +10.0),
standby 4.28% and 4.94% at ``TT`` and 6.09% and 7.20% at ``SS_aged``, 97.75% of the flip-flops are behind
gates, and throughput (460.8 and 512.0 Gb/s) and lone-cell latency (16 cycles) are unchanged. Utilization
rose to 52.85% and 52.84% (51.84% and 52.54%), within 52% +- 1; on the 900 MHz layout the router's repair
after the tree resized most cells with no failing endpoint, for 2.0% more area. Open at release 1.5: the
APB answer checker runs in ``make fix_bench`` and not in the sign-off's bench, whose design check refuses a
bind; the stamp rule at a difference of exactly 2^(W-1); that repair; the Murphi queue-pipeline model,
which keeps the earlier drop choice; and ``make signoff_1_4``, not run at this release.

Release 1.4.1
-------------

Release 1.4.1 changed no design file, so its RTL, bench, constraints, layout and ECO stages, and every
DEF, are release 1.4's. ``make signoff`` runs the checks that follow the layouts as one pool of jobs, where
two serial streams had run them, and run r29 is one ``make signoff`` from a clean checkout that signs off
all nine configurations (``runs/014_one_signoff_run.rst``). The hand-off views of both ECO layouts carry
the list of free spares with their places, and ``make ci`` names each failed step in its closing line. The
README now covers the current configurations alone, and the history of releases 1.0 to 1.4 moved here.

Run r29, ``make signoff`` from a clean checkout of e825976 with an empty ``HOME`` and nothing beside it,
took 2 h 6 min: 29.6 min of layouts, each of the twelve DEFs with the SHA-1 of r27 and r28, and 96.0 min
of pool. All nine sign-offs with ``--record`` ended in ``SIGNOFF PASS`` (signoff-r29, signoff-eco1-r29,
signoff-1g-r29, signoff-lp-r29, signoff-1g-lp-r29, signoff-sp-r29, signoff-1g-sp-r29, signoff-eco2-r29,
signoff-1g-eco2-r29), with ``runs/signoff.csv`` unchanged; every set of own checks passed, the standby
check failed on its bad case as it must, and the seven abstract comparisons passed. The current
configurations are release 1.4's ECO 2 layouts, and r29's figures for them, in the README's table, equal
those of release 1.4 below. Mutant 13 of the sign-off's draw was set aside in all five draws of the bank-input
RTL in r29, where earlier runs had left it a survivor in four; the analysis that decides it runs under a
CPU-time limit, and the own bank-idle test stays as its answer. Open at release 1.4.1: the items of
release 1.4 below as they stand, the pool's plan from single measurements (sign-offs peaked at up to
15.35 GiB against 15 planned), and r29's times, half those measured earlier the same day, untraced.

Release 1.4
-----------

Release 1.4 built both grades of ``mre_slice`` from one RTL with spare cells, and made the first functional
change after release 1.3 on them in metal only. The RTL was release 1.1's with the bank-input patch of
release 1.3's grade (``lp/lp_rtl.patch``), which from this release was in both grades. Spare cells, 14 LVT
cells in a group, were placed with the logic over the whole core, the register block on a finer grid
(``doc/specification.rst``, Spare cells), and the swap stage of release 1.3 followed. ECO 2 then added
``STATUS.DROP_SEEN``, bit 17, set when any drop counter steps and cleared by a write of 1
(``doc/interface.rst``; ``doc/integration.rst``, Release 1.4), by rewiring spare cells on each routed base
in metal only. Four configurations carry it, with the ports, pins, pin order and outline of release 1.1:

- ``mre_slice_sp`` (900 MHz) and ``mre_slice_1g_sp`` (1 GHz) are the bases. Each is a new layout of its
  grade in the released slot, with 102 and 104 spare groups, followed by the swap stage (runs sp-r1 and
  sp1g-r1).
- ``mre_slice_eco2`` and ``mre_slice_1g_eco2`` are ECO 2 on each routed base (runs eco2-r1 and
  eco2-1g-r1). 48 and 46 spares were rewired. No cell was added, removed, moved or resized, and only the
  94 and 91 touched nets were routed, on M2 to M5. Layers M6 to M9 and V5 to V9, the base layers and the
  placement are the base's, and the masks that differ are M1 to M5 and V1 to V4.

The run record is ``runs/013_spares_eco2.rst``. It gives the spare plan and its cost, each base against
release 1.3, the ECO's mapping, the slack of every path that the change loads or adds before and after,
each trial with its cause, and what went unchecked.

Building
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - views
     - sign-off
   * - 900 MHz base, release 1.4 (``mre_slice_sp``)
     - ``make sp_final sp`` (``build/sp/swap/mre_slice_sp.*``)
     - ``make sp_views`` (``build/sp/views``), ``make sp_footprint``
     - ``signoff run signoff/mre_slice_sp.toml``
   * - 1 GHz base, release 1.4 (``mre_slice_1g_sp``)
     - ``make sp1g_final sp1g`` (``build/1g_sp/swap/mre_slice_1g_sp.*``)
     - ``make sp1g_views`` (``build/1g_sp/views``), ``make sp1g_footprint``
     - ``signoff run signoff/mre_slice_1g_sp.toml``
   * - 900 MHz ECO 2 (``mre_slice_eco2``)
     - ``make eco2`` (``build/eco2/flow/mre_slice_eco2.*``), which builds its base first
     - ``make eco2_views`` (``build/eco2/views``), ``make eco2_footprint``
     - ``make eco2_sources eco2_synth``, then ``signoff run signoff/mre_slice_eco2.toml``
   * - 1 GHz ECO 2 (``mre_slice_1g_eco2``)
     - ``make eco2_1g`` (``build/1g_eco2/flow/mre_slice_1g_eco2.*``), which builds its base first
     - ``make eco2_1g_views`` (``build/1g_eco2/views``), ``make eco2_1g_footprint``
     - ``make eco2_sources eco2_1g_synth``, then ``signoff run signoff/mre_slice_1g_eco2.toml``

Each ECO configuration's sign-off compares ports, pins, pin order, outline, placement and the layers that a
metal fix keeps with its base. Its goals allow no cell added, removed, moved or resized and at most 95
rerouted nets, and its equivalence check compares the layout with ECO 2's RTL after synthesis. Each base's
sign-off compares ports, pins, pin order, outline, placement, clock tree, logic and every layer with its new
layout before the swap stage, and allows the plan's count of swapped cells (46,000 and 42,000). ``make
sp_footprint`` and ``make sp1g_footprint`` compare its abstract with the released slot's pin by pin.

At release 1.4 the project needed the sign-off command ``signoff``, OpenROAD-flow-scripts with its ASAP7
platform (``FLOW_HOME``), OpenROAD, OpenSTA, Verilator, KLayout, Python 3 and the team's synthesis,
place-and-route, simulation and equivalence tools. ``tools/README.rst`` names them, their versions and the
step each one runs. ``build/`` holds every result and is never committed. The commands of release 1.4 and
the ones that cover every release are these:

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make signoff``
     - every stage of 1.0, ECO 1, the 1 GHz grade, both configurations of release 1.3 and all four of
       release 1.4 from a clean build folder, releases 1.0 to 1.3 at 8 threads beside release 1.4 at 7,
       the whole sign-off of each with ``--record`` and the project's own checks of each layout, with the
       standby check's bad case, and the abstracts of release 1.4 against the released slot's
   * - ``bash .ci/run`` (``make ci``)
     - the test command: lock, design, bench, coverage and mutant checks of 1.0 and of the ECO's
       patched copy, lock, design and bench of the 1 GHz grade, lock and design of ``mre_slice_lp`` and
       lock, design and bench of ``mre_slice_1g_lp``, lock and design of both release 1.4 bases, lock,
       design and bench of both ECO 2 configurations (with coverage and mutants at 900 MHz), the bench
       test of ``DROP_SEEN`` on ECO 2's RTL and on release 1.3's, where it must fail, the own bank-idle
       test on release 1.3's RTL with release 1.1's and mutant 13 as bad cases, the grade's derived
       constraints, the proof of control mutant 25 from a start of zeros and the run from a common free
       start that must part, each with its bad case, the flow through placement with its checks,
       equivalence of the placed netlist, and the early sign-off
   * - ``make sp_final sp``, ``make sp1g_final sp1g``
     - release 1.4's bases: each grade laid out anew with spare cells into ``build/sp/flow`` and
       ``build/1g_sp/flow``, and its swap stage into ``build/sp/swap`` and ``build/1g_sp/swap``
   * - ``make eco2``, ``make eco2_1g``
     - ECO 2 in metal only on each routed base, into ``build/eco2`` and ``build/1g_eco2``. ``make
       eco2_paths`` times every path that it loads or adds before and after, and ``make eco2_masks``
       lists the layers that differ from the base's.
   * - ``make sp_own_checks``, ``make sp1g_own_checks``, ``make eco2_own_checks``, ``make eco2_1g_own_checks``
     - own checks of the four release 1.4 layouts, the spare report among them. ``make sp_views``,
       ``sp1g_views``, ``eco2_views``, ``eco2_1g_views`` and the matching ``_footprint`` targets give
       their hand-off views and compare each abstract with the released slot's.
   * - ``make sp_pictures``, ``make eco2_pictures``
     - each base with its spare groups, each ECO layout with the spares that it uses and its wires
   * - ``make own_bank_idle``
     - the bank inputs over the bench's idle window on release 1.3's RTL, which must not change. ``make
       own_bank_idle_bad`` and ``make own_bank_idle_mutant13`` show it failing on release 1.1's RTL and on
       the sign-off's mutant 13.

Sign-off
~~~~~~~~

All four configurations were **signed off** at release 1.4, and every configuration of releases 1.0 to 1.3
was signed off again from a clean checkout in this release. ``make signoff`` from a clean checkout of
66ede92 (run r27) rebuilt the layouts of all nine configurations, releases 1.0 to 1.3 at 8 threads beside
release 1.4 at 7. That commit is not in this history, since the release's files were committed again.
Every DEF came out as its run's, the four of release 1.4 as sp-r1, sp1g-r1, eco2-r1 and eco2-1g-r1 and
the five older ones as at their releases. Its sign-offs with ``--record`` ended in ``SIGNOFF PASS`` for the
four new configurations, signoff-sp, signoff-1g-sp, signoff-eco2 and signoff-1g-eco2, whose figures stand
in ``runs/signoff.csv`` under their names, and for releases 1.0 and 1.1, signoff-r27 and signoff-eco1-r27,
which left their rows unchanged. The own checks of those six layouts passed, the four new ones by hand in
the same checkout with the make targets that ``make signoff`` runs, and the four new abstracts matched the
released slot's pin by pin. Run r27 was stopped after 3 h 39 min on its older side, before the sign-offs of the
1.2 grade and release 1.3.

``make signoff`` from a clean checkout of ad8e217 (run r28, with an empty ``HOME``) rebuilt all nine layouts
with their views in 51 min, each of the twelve DEFs with the same SHA-1 as in r27. It signed off
``mre_slice``, ``mre_slice_sp`` and ``mre_slice_1g_sp`` again (``SIGNOFF PASS``, ``runs/signoff.csv``
unchanged, own checks of 1.0 6 of 6). It was stopped at 2 h 10 min, during the sign-offs of 1.1 and ECO 2,
which r27 had done, since one after the other the rest would have run past the session. The 1.2 grade and
both 1.3 configurations were then signed off in the same checkout with the command that ``make signoff``
runs, side by side at 5 threads. Each ended in ``SIGNOFF PASS`` in 47 to 51 min, with ``runs/signoff.csv``
unchanged. Their own checks passed, as did release 1.1's, and the standby check failed on its bad case as
it must.

No single run of ``make signoff`` as committed was timed to its end in release 1.4. From r28's times its
older side alone takes about five and a half hours. The release runs of all four new configurations
(release-sp, release-1g-sp, release-eco2, release-1g-eco2, on r27's layouts) end in ``SIGNOFF PASS`` and
nothing open, with the lock and the record compared. ``signoff/pending`` was empty. The run records are
``runs/013_spares_eco2.rst``, Sign-off (run r27) and Sign-off again (run r28).

Results
~~~~~~~

.. image:: layout_eco2_zoom.png
   :width: 480
   :alt: mre_slice_eco2 around the register block: used spares in red, their groups in orange, free groups in green, the ECO's wires by layer

The picture shows ``mre_slice_eco2`` around the register block, from ``make eco2_pictures`` on eco2-r1.
The spares that ECO 2 uses are red, their groups are outlined in orange, free groups are green, and the
touched nets' wires are drawn by layer. ``doc/layout_eco2.png`` shows the whole die,
``doc/layout_1g_eco2.png`` and ``doc/layout_1g_eco2_zoom.png`` the 1 GHz ECO, and ``doc/layout_sp.png`` and
``doc/layout_1g_sp.png`` each base with its spare groups (``make sp_pictures``).

The figures below come from the sign-off runs of r27 (signoff-eco2, signoff-1g-eco2, signoff-sp,
signoff-1g-sp, where rows named slack, electrical and so on are their checks) and from the own checks of
the same layouts in r27's checkout (``make eco2_own_checks``, ``make eco2_1g_own_checks``, ``make
sp_own_checks``, ``make sp1g_own_checks``), unless the row names another run.

.. list-table:: ECO 2 configurations
   :header-rows: 1

   * - target
     - specification
     - ``mre_slice_eco2`` (900 MHz)
     - ``mre_slice_1g_eco2`` (1 GHz)
     - from
   * - setup at ``SS_aged``, both modes
     - slack >= 0
     - +59.4 ps (``func``); +5.30 ns (``shift``)
     - +32.0 ps (``func``); +5.23 ns (``shift``)
     - slack
   * - hold at ``SS_aged`` and FF, both modes
     - slack >= 0
     - +36.4 ps, +6.9 ps
     - +40.8 ps, +10.0 ps
     - slack
   * - data transition, both modes; on the ECO's nets in the router's extraction
     - 90 ps; 82.8 ps
     - 87.2 ps, on a base net as on the base; 71.4 ps
     - 85.2 ps, on a base net as on the base; 72.3 ps
     - electrical; eco2-r1, eco2-1g-r1 route session
   * - clock leaf that gains the new register (router's extraction)
     - 46 ps
     - 42.5 ps (35.5 ps with its 12 sinks before)
     - 35.8 ps (32.0 ps with its 21 sinks before)
     - eco2-r1, eco2-1g-r1 route session
   * - clock transition, skew and insertion at ``SS_aged``
     - 50 ps, 80 ps, 350 ps
     - 43.3 ps, 47.6 ps, 301.9 ps
     - 45.7 ps, 49.6 ps, 298.1 ps
     - own clock report
   * - clock above the leaf buffers on M6 and M7
     - only
     - 0 trunk nets elsewhere
     - 0 trunk nets elsewhere
     - own clock report
   * - standby standard-cell power at ``TT``
     - <= 15% of full load
     - 4.83% (0.949 of 19.630 mW)
     - 4.82% (0.997 of 20.690 mW)
     - own check
   * - standby standard-cell power at ``SS_aged``
     - <= 15% of full load
     - 6.71% (1.071 of 15.950 mW)
     - 7.09% (1.198 of 16.890 mW)
     - own check
   * - flip-flops behind clock gates
     - >= 90%
     - 97.74% (7,092 of 7,256)
     - 97.71% (7,092 of 7,258)
     - own check
   * - SLVT cells; LVT and RVT
     - SLVT <= 28%
     - 0.63% (344 of 54,378); LVT 16.62%, RVT 82.74%
     - 1.19% (645 of 54,405); LVT 22.86%, RVT 75.95%
     - own check
   * - outline and utilization
     - 255.31 x 170.91 um, 52% +- 1
     - 51.84%
     - 52.54%
     - frozen, goals; own check
   * - static IR drop per rail
     - <= 2%
     - 1.18% (VSS, 8.28 mV)
     - 1.28% (VSS, 8.96 mV)
     - ir
   * - DRC and LVS
     - clean
     - 0 judged markers; every pin traced
     - 0 judged markers; every pin traced
     - drc and lvs (sampled windows)
   * - egress and ingress throughput
     - >= 460.8 / 512.0 Gb/s
     - 460.8 and 460.8 Gb/s
     - 512.0 and 512.0 Gb/s
     - bench runs workload and fanout_one
   * - lone-cell latency
     - <= 20 cycles
     - 16 cycles
     - 16 cycles
     - bench run latency
   * - kept against the base
     - ports, pins, pin order, outline, placement, base layers, M6 to M9 and V5 to V9
     - 0 changes; 0 cells added, removed, moved or resized; 94 nets rerouted (at most 95)
     - 0 changes; 0 cells added, removed, moved or resized; 91 nets rerouted (at most 95)
     - frozen and goals; ``make eco2_footprint``, ``make eco2_1g_footprint``
   * - logic
     - ECO 2's RTL
     - equal to its synthesis (34,296 cells)
     - equal to its synthesis (34,525 cells)
     - equiv
   * - spares used and free
     - -
     - 48 rewired and 1 tie cell used, in 9 groups; 1,379 free
     - 46 rewired and 2 tie cells used, in 8 groups; 1,408 free
     - own spare report
   * - masks that differ from the base's
     - -
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
     - ``make eco2_masks``

.. list-table:: bases
   :header-rows: 1

   * - target
     - specification
     - ``mre_slice_sp`` (900 MHz)
     - ``mre_slice_1g_sp`` (1 GHz)
     - from
   * - setup at ``SS_aged``, both modes
     - slack >= 0
     - +64.8 ps (``func``); +5.30 ns (``shift``)
     - +37.0 ps (``func``); +5.23 ns (``shift``)
     - slack
   * - hold at ``SS_aged`` and FF, both modes
     - slack >= 0
     - +38.1 ps, +12.9 ps
     - +40.8 ps, +12.9 ps
     - slack
   * - data transition, both modes
     - 90 ps
     - 87.2 ps
     - 85.2 ps
     - electrical
   * - clock transition, skew and insertion at ``SS_aged``; trunk nets off M6 and M7
     - 50 ps, 80 ps, 350 ps; none
     - 43.3 ps, 47.6 ps, 301.9 ps; 0
     - 45.7 ps, 50.5 ps, 298.1 ps; 0
     - own clock report
   * - standby standard-cell power at ``TT``; at ``SS_aged``
     - <= 15% of full load
     - 4.76% (0.935 of 19.630 mW); 6.65% (1.061 of 15.950 mW)
     - 4.77% (0.987 of 20.680 mW); 7.05% (1.190 of 16.880 mW)
     - own check
   * - flip-flops behind clock gates
     - >= 90%
     - 97.73% (7,091 of 7,256)
     - 97.70% (7,091 of 7,258)
     - own check
   * - SLVT cells; LVT and RVT
     - SLVT <= 28%
     - 0.63% (344 of 54,378); LVT 16.62%, RVT 82.74%
     - 1.19% (645 of 54,405); LVT 22.86%, RVT 75.95%
     - own check
   * - outline and utilization, spares in it
     - 255.31 x 170.91 um, 52% +- 1
     - 51.84%
     - 52.54%
     - frozen, goals; own check
   * - static IR drop per rail
     - <= 2%
     - 1.18% (VSS, 8.28 mV)
     - 1.28% (VSS, 8.96 mV)
     - ir
   * - DRC, LVS, throughput, latency
     - clean; >= 460.8 / 512.0 Gb/s; <= 20 cycles
     - clean; 460.8 Gb/s; 16 cycles
     - clean; 512.0 Gb/s; 16 cycles
     - drc, lvs, bench
   * - kept against the new layout before the swaps; against the released slot
     - all but flavours; ports, pins, pin order, outline
     - 0 changes, 45,966 cells swapped (at most 46,000); abstract equal pin by pin
     - 0 changes, 41,844 cells swapped (at most 42,000); abstract equal pin by pin
     - frozen, goals; ``make sp_footprint``, ``make sp1g_footprint`` in r27
   * - spare cells
     - about 2% of the cells, no row site more than about 15 um from a group
     - 102 groups, 1,428 cells (2.6%; 21.3 uW at ``SS_aged``), farthest row site 14.9 um
     - 104 groups, 1,456 cells (2.7%; 21.7 uW at ``SS_aged``), farthest row site 15.2 um
     - own spare report
   * - cells
     - about 48,000 planned
     - 34,371 synthesized, 54,378 placed and routed
     - 34,520 synthesized, 54,405 placed and routed
     - size

Open items
~~~~~~~~~~

Figures that touch the SRAM macros rest on their typical-only timing views and stated powers, and are
estimates. These items stood open at release 1.4:

- The spares are over plan. There are 1,428 and 1,456 cells (2.6 and 2.7% of the placed cells) against
  about 1,000, at 208.2 and 212.3 um2 (0.49 points of utilization) and 21.3 and 21.7 uW of leakage at
  ``SS_aged`` (2.0% and 1.8% of the standby standard-cell power there). The macros cut the rows into
  channels and gaps that each need groups, the register block has a finer grid, and each group holds two
  buffers since ECO 2's trials.
- The farthest row site from a spare group is 15.2 um on the 1 GHz base, against about 15 um asked. The
  spare report's limit is 15.5 um, and the hook samples every fourth row every 2 um.
- The bases are built for fixes in the register block, where the tapped registers are SDFHx3 and kept LVT
  and the spare grid is finer. Registers elsewhere are RVT SDFHx1 after the swap stage, at 50 to 72 ps of
  transition, and a fix that taps them would meet the limits that ECO 2's trials met. This is reasoned
  from those trials, not tried on another change.
- ECO 2's gate list is written in the stage's script from the RTL change, 30 gates against the 15 to 20
  that a tool might map, and no tool synthesized it onto the spare kinds. The equivalence check against
  ECO 2's synthesized RTL proves both layouts.
- The ECO leaves thin margins. Hold at FF is +6.9 ps on the 900 MHz layout (base +12.9 ps), on the scan
  hop into the new flip-flop, and setup is +32.0 ps on the 1 GHz layout (base +37.0 ps), through the read
  bit's XOR on ``acknowledge_read_data[17]``.
- The floorplan check failed its scan-chain rule on chain 15 of release 1.3's 1 GHz placed layout, and
  this was listed untraced while release 1.4 was built. The cause was the check. It followed a chain's
  last flip-flop at most 8 nets towards the scan output, and slew repair had put 8 buffers between that
  flip-flop and ``scan_out[15]``. The check now walks up to 64 nets and reads each layout's own flow
  configuration through make (``make grade1g_check_floorplan``, ``lp1g_check_floorplan``,
  ``sp_check_floorplan``, ``sp1g_check_floorplan``). It passes every rule on the placed layouts of
  release 1.0, the 1.2 grade, release 1.3's grade layout and both bases, as r28 rebuilt them, and fails on
  both bad cases. CI runs it on the 900 MHz layout only.
- No bench run looks at the spares. A free spare drives nothing, and the X check passes over the free
  spare flip-flops, which stay X.
- Releases 1.0 to 1.2 keep their ``TT`` standby verdict, as at release 1.3.
- The plan's size of about 48,000 cells stands against 34,371 and 34,520 synthesized cells on the bases.
- The sign-off's mutant run lists control mutant 95, an always-open register clock-gate enable, on every
  configuration that runs it, and ``make own_gating_idle`` catches it on the RTL. Control mutant 25 stays
  as at release 1.3, proved equal by ``make mutant25_proof``. Its proofs now run PDR and PDR after ABC's
  signal correspondence side by side (``tools/README.rst``, Mutant 25 proof), since PDR alone took 727 s
  of the proof's 1,200 s limit on a clean clone.
- Mutant 13 of the whole draw, bit 1 of the cell buffer reader's beat count minus one stuck at 1, survives
  the bench in signoff-eco2, signoff-1g-eco2, release-sp and release-1g-eco2. The runs signoff-sp, signoff-1g-sp,
  release-1g-sp and release-eco2 set it aside by the rule on a RAM's idle pins. The same RTL drew both
  verdicts, which was not traced. With the mutant a reader never reaches zero and keeps its bank pair's
  chip enable and address moving with no traffic, which the ports do not show.
  ``make own_bank_idle_mutant13`` applies it to a copy of the RTL and the bank-idle test fails on it, as it
  must, and it runs in CI. The sign-off's draw still lists it.
- DRC is judged on the windows that the sign-off command samples (94 of 468). It is not shown that one
  covers the used spares.

CI
~~

CI runs 30 steps: the checks of 1.0 to 1.3 as before, the lock and design checks of both release 1.4 bases,
the lock, design and bench of both ECO 2 configurations (with coverage and mutants on the 900 MHz one), the
bench test of ``DROP_SEEN`` on ECO 2's RTL and on release 1.3's, where it must fail, the own bank-idle test
with its two bad cases, release 1.1's RTL and the sign-off's mutant 13, and the floorplan check's new bad
case, whose top routing layer comes from an included file.

An earlier CI run of release 1.4's code (29 steps) ended with one step failed after 53 min. The part of its
output that was kept shows only the last steps passing, so the failed step is not known. On a clean clone
with an empty ``HOME`` the same 29 steps then passed in 37 min 29 s, with other runs beside it only in its
last ten minutes. There the proof of mutant 25 from a start of zeros took 727 s of its own 1,200 s limit,
with nothing beside it, and its bad case 236 s. It was the step nearest a time-out, where it had taken
290 s at release 1.2. The proofs of mutant 25 now run two engines side by side (``tools/README.rst``,
Mutant 25 proof), and took 33 s and 24 s. ``.ci/run`` on a clean clone of c74e853 passed 29 of 29 steps in
21 min 35 s, with a placement run beside it for part of the time, and on a clean clone of 85158e6, with the
floorplan check's changes, 30 of 30 in 23 min 2 s beside r28. The three function steps with coverage and
mutants (``ci-function``, ``ci-eco1-function``, ``ci-eco2-function``) take 4 to 7 min of it each.

Release 1.3
-----------

Release 1.3 of ``mre_slice`` is release 1.2 with standby power recovered on both grades. Idle fabric
planes stay powered at 100 C, so release 1.3 holds standby standard-cell power to 15% of full load at
``SS_aged`` as well as at ``TT`` (``doc/specification.rst``, Standby power at SS_aged). Two configurations
carry it, with the function, ports, pins, pin order and outline of release 1.1:

- ``mre_slice_lp`` (900 MHz) is the routed release 1.1 with the threshold flavours of 46,221 cells swapped
  by a scripted stage on the routed database (run lp-r2). SLVT went back to LVT and LVT to RVT where every
  path through the cell keeps 5% of the period, with the transition limit kept in both modes. No cell
  moved and no wire changed.
- ``mre_slice_1g_lp`` (1 GHz) is a new layout of the grade in the same slot from release 1.1's RTL with one
  patch, which holds the bank inputs still with no traffic (``lp/lp_rtl.patch``), followed by the same swap
  stage on 43,287 cells (run lp1g-r2). The patch took the grade's idle dynamic power at ``SS_aged`` from
  2,297 to 742 uW at its cause, the cell buffer's multiplexers following the bank rotation every cycle. The
  locked bench passes on it unchanged.

The run record is ``runs/012_standby.rst``. It gives the breakdown of idle and workload power by class, the
dry run of the swaps, the levers chosen for each grade, and every stage with its figures.

Building
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - configuration
     - layout
     - views
     - sign-off
   * - 900 MHz, release 1.0
     - ``make final`` (``build/flow/mre_slice_final.*``)
     - ``make views`` (``build/views``)
     - ``signoff run signoff/mre_slice.toml``
   * - 900 MHz, release 1.1
     - ``make eco1`` (``build/eco1/flow/mre_slice_eco1.*``), which builds 1.0 first
     - ``make eco1_views`` (``build/eco1/views``)
     - ``make eco1_sources eco1_synth``, then ``signoff run signoff/mre_slice_eco1.toml``
   * - 1 GHz, release 1.2
     - ``make grade1g_final`` (``build/1g/flow/mre_slice_final.*``)
     - ``make grade1g_views`` (``build/1g/views``), ``make grade1g_footprint``
     - ``make final grade1g_sources grade1g_final``, then ``signoff run signoff/mre_slice_1g.toml``
   * - 900 MHz, release 1.3 (``mre_slice_lp``)
     - ``make lp`` (``build/lp/flow/mre_slice_lp.*``), which needs release 1.1's layout
     - ``make lp_views`` (``build/lp/views``), ``make lp_footprint``
     - ``signoff run signoff/mre_slice_lp.toml``
   * - 1 GHz, release 1.3 (``mre_slice_1g_lp``)
     - ``make lp1g_final lp1g`` (``build/1g_lp/swap/mre_slice_1g_lp.*``)
     - ``make lp1g_views`` (``build/1g_lp/views``), ``make lp1g_footprint``
     - ``signoff run signoff/mre_slice_1g_lp.toml``

Each swap stage's sign-off compares ports, pins, pin order, outline, placement, clock tree, logic and
every metal and via layer with its start. Its goals allow no cell added, removed or moved, no net
rerouted, and at most the plan's count of changed cells rounded up to the next 500. The grade's new
layout keeps the slot of the released grade, which ``make lp1g_footprint`` checks on the abstracts.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make lp``, ``make lp1g_final``, ``make lp1g``
     - release 1.3: the swap stage on the routed 1.1 into ``build/lp``, and the 1 GHz grade's new layout
       with the bank-input patch into ``build/1g_lp/flow`` and its swap stage into ``build/1g_lp/swap``
   * - ``make lp_own_checks``, ``make lp1g_own_checks``, ``make lp_views``, ``make lp1g_views``
     - own checks (standby judged at ``TT`` and ``SS_aged``) and hand-off views of both 1.3 layouts.
       ``make lp_footprint`` and ``make lp1g_footprint`` compare each abstract with its start's.
   * - ``make lp_breakdown_eco1``, ``make lp_breakdown_1g``, ``make lp_breakdown_1g_layout``
     - idle and workload power at ``SS_aged`` by class, flavour and unit, with a dry run of the swaps.
       ``make lp_breakdown_lp`` and ``make lp_breakdown_1g_lp`` give the swapped layouts' with their swaps
       by unit, and ``make lp_pictures`` draws both layouts by flavour into ``doc/``.
   * - ``make mutant25_proof``
     - the proof that control mutant 25 of the register block changes no output, with its bad case.
       ``make mutant25_reset_first`` proves it from any common start with the reset first, and ``make
       mutant25_any_start`` shows the copies part from a common free start.

Sign-off
~~~~~~~~

Both configurations were **signed off** at release 1.3. ``make signoff`` from a clean checkout of b1f33b1
(run r26) rebuilt the 1.0 layout, 1.1's, the 1.2 grade's (each with the DEF of its release) and both 1.3
layouts (the DEFs of lp-r2 and lp1g-r2). The whole sign-off of each with ``--record`` ended in ``SIGNOFF
PASS``: signoff-r26, signoff-eco1-r26 and signoff-1g-r26, which left their rows of ``runs/signoff.csv``
unchanged, and signoff-lp for ``signoff/mre_slice_lp.toml`` and signoff-1g-lp for
``signoff/mre_slice_1g_lp.toml``, whose figures stand in ``runs/signoff.csv`` under their names. Every own
check passed on each of the five layouts, and the standby check judged at ``SS_aged`` failed on release
1.1's layout as its bad case. The whole ``make signoff`` took 108 min, with release runs beside it for part
of that time. The release runs of both 1.3 configurations (release-lp, release-1g-lp) end in ``SIGNOFF
PASS`` and nothing open, and those of 1.0, 1.1 and the 1.2 grade on the same layouts (release-r26,
release-eco1-r26, release-1g-r26) pass too, with the lock and the record compared. ``signoff/pending`` is
empty.

Results
~~~~~~~

.. image:: layout_1g_lp.png
   :width: 480
   :alt: mre_slice_1g_lp by threshold flavour: RVT blue in most of the block, LVT grey near the ingress pins and on the paths under the guard

The picture shows ``mre_slice_1g_lp`` from ``make lp_pictures``. Cells swapped from LVT to RVT are blue,
from SLVT to LVT orange and from SLVT to RVT violet, unchanged LVT cells are grey and unchanged SLVT cells
red, and macros are dark grey. ``doc/layout_lp.png`` shows ``mre_slice_lp`` the same way. The LVT cells
that stay are those on the paths with the least slack, and on the 1 GHz layout most of them sit beside the
ingress pins on the west edge.

The figures below come from the sign-off runs named and the own checks of lp-r2 and lp1g-r2 (``make
lp_own_checks``, ``make lp1g_own_checks``).

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - ``mre_slice_lp`` (900 MHz)
     - ``mre_slice_1g_lp`` (1 GHz)
     - from
   * - standby standard-cell power at ``TT``
     - <= 15% of full load
     - 12.63% (2.439 of 19.310 mW)
     - 4.61% (0.947 of 20.540 mW)
     - own check
   * - standby standard-cell power at ``SS_aged``
     - <= 15% of full load
     - 14.29% (2.229 of 15.600 mW)
     - 6.81% (1.138 of 16.710 mW)
     - own check
   * - setup at ``SS_aged``, both modes
     - slack >= 0
     - +67.5 ps (``func``); +5.25 ns (``shift``)
     - +46.3 ps (``func``); +5.18 ns (``shift``)
     - signoff-lp, signoff-1g-lp, slack
   * - swap guard, setup at ``SS_aged`` on every path through a swapped cell
     - >= 55.6 ps (900 MHz), 50.0 ps (1 GHz); no loss under it
     - worst path +67.5 ps
     - worst path +46.3 ps, which has no swapped cell and gained 0.9 ps over the new layout (+45.4 ps)
     - slack; lp1g-r2 start run
   * - hold at ``SS_aged`` and FF, both modes
     - slack >= 0
     - +36.5 ps, +13.2 ps
     - +39.9 ps, +13.4 ps
     - slack
   * - data transition, both modes; on swapped cells' nets in the flow's extraction
     - 90 ps; 82.8 ps
     - 86.6 ps; at most 82.8 ps
     - 86.6 ps; at most 82.8 ps
     - electrical; swap plan
   * - clock transition, skew and insertion at ``SS_aged``
     - 50 ps, 80 ps, 350 ps
     - 45.1 ps, 46.6 ps, 275.6 ps
     - 45.4 ps, 42.8 ps, 291.5 ps
     - own clock report
   * - clock above the leaf buffers on M6 and M7
     - only
     - 0 trunk nets elsewhere
     - 0 trunk nets elsewhere
     - own clock report
   * - flip-flops behind clock gates
     - >= 90%
     - 99.12% (7,091 of 7,154)
     - 99.12% (7,091 of 7,154)
     - own check
   * - SLVT cells; LVT and RVT
     - SLVT <= 28%
     - 0.54% (287 of 53,600); LVT 14.59%, RVT 84.88%
     - 1.38% (731 of 53,057); LVT 18.53%, RVT 80.09%
     - own check
   * - outline and utilization
     - 255.31 x 170.91 um, 52% +- 1
     - 51.39%
     - 52.21%
     - goals, frozen; own check
   * - static IR drop per rail
     - <= 2%
     - 1.18% (VSS, 8.27 mV)
     - 1.28% (VSS, 8.95 mV)
     - ir
   * - DRC and LVS
     - clean
     - 0 judged markers; every pin traced
     - 0 judged markers; every pin traced
     - drc and lvs (sampled windows)
   * - egress and ingress throughput
     - >= 460.8 / 512.0 Gb/s
     - 460.8 and 460.8 Gb/s
     - 512.0 and 512.0 Gb/s
     - bench runs workload and fanout_one
   * - lone-cell latency
     - <= 20 cycles
     - 16 cycles
     - 16 cycles
     - bench run latency
   * - kept against the start
     - ports, pins, pin order, outline, placement, tree, logic, M1 to M9 and V1 to V9
     - 0 changes; 46,221 cells resized (ceiling 46,500), none added, removed or moved, no net rerouted
     - 0 changes; 43,287 cells resized (ceiling 43,500), none added, removed or moved, no net rerouted
     - frozen and goals; ``make lp_footprint``, ``make lp1g_footprint``
   * - cell leakage at ``SS_aged`` (LVT / SLVT / RVT)
     - -
     - 306.4 uW (145.1 / 62.6 / 98.8), from 1,052.4 uW on 1.1
     - 411.7 uW (185.5 / 114.3 / 111.9), from 1,168.8 uW on the 1.2 grade
     - own check
   * - cells
     - about 48,000 planned
     - 34,419 synthesized, 53,600 placed and routed
     - 34,520 synthesized, 53,057 placed and routed
     - sign-off (synthesis), own check (layout)

Open items
~~~~~~~~~~

Figures that touch the SRAM macros rest on their typical-only timing views and stated powers, and are
estimates. These items stood open at release 1.3:

- Releases 1.0 to 1.2 keep their ``TT`` verdict, and their standby at ``SS_aged`` (17.85% on 1.1, 18.28%
  on the 1.2 grade) stays reported as a weakness of those layouts. 1.3 replaces them for parts that idle
  at 100 C.
- The guard is read on the router's extraction with 8 ps over it for the sign-off's, a margin taken from
  the starts' worst paths (they read up to 8.2 ps apart across the three extractions). The sign-off's
  slack check on both layouts confirms it. Every path stands at or over the guard, except the 1 GHz
  layout's input group, which stood under it before the swaps and gained.
- The 1 GHz configuration's RTL patch is covered by the locked bench and by the sign-off's equivalence,
  RTL, gate-level and mutant checks. No bench run looks at the bank inputs with no traffic, and the standby
  check is the measure of the patch's effect.
- The grade's input group, the valid inputs into the beat data registers' enables, still limits the 1 GHz
  layout (+46.3 ps at sign-off).
- The plan's size of about 48,000 cells stands against 34,419 and 34,520 synthesized cells.
- The sign-off's mutant run lists control mutant 95, an always-open register clock-gate enable, on every
  configuration. The own clock-gating test ``make own_gating_idle`` catches it on the RTL.
- Control mutant 25 is proved equal from a start of zeros (``make mutant25_proof``) and from any start that
  both copies share with the reset copies starting high (``make mutant25_reset_first``). From a common free
  start the copies part (``make mutant25_any_start``, which must end in that difference). With the reset
  copies starting low the first edge is a working one, the mutant alone steps ``table_index``, and
  ``acknowledge_read_data``, which has no reset, keeps the difference past the reset. That register
  reaches the ports only after a new APB handshake writes it. The sign-off's mutant draw does not see the
  mutant.
- DRC is judged on the windows that the sign-off command samples (94 of 468).

CI
~~

CI runs the lock and design checks of both 1.3 configurations, with the bench of the 1 GHz one, whose RTL
carries the patch, and the run of mutant 25 from a common free start with its bad case, beside the checks
of 1.0, 1.1 and the 1.2 grade. The proof from a common start with the reset first stays out of CI, because
its engine took 193 s on one run and 782 s on another of the same model, against the job's limit of
1,200 s. ``.ci/run`` on a clean clone of c88576a passed its 22 steps in 10 min 52 s, with an empty
``HOME``.

Release 1.2
-----------

Release 1.2 of ``mre_slice`` is release 1.1 in two speed grades. The 900 MHz grade is release 1.1
unchanged. The 1 GHz grade, ``mre_slice_1g``, has the same function, ports, pins, pin order and outline and
runs ``clk`` at 1.000 ns for fabric links of up to 58.9 Gb/s (``doc/specification.rst``, Speed grade 1 GHz).
It was laid out anew from the RTL of release 1.1, with no RTL change, and closed by synthesis at the new
period and the flow's repair, with no ECO stage (``runs/011_grade1g.rst``).

Building
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - grade
     - layout
     - views
     - sign-off
   * - 900 MHz, release 1.0
     - ``make final`` (``build/flow/mre_slice_final.*``)
     - ``make views`` (``build/views``)
     - ``signoff run signoff/mre_slice.toml``
   * - 900 MHz, release 1.1
     - ``make eco1`` (``build/eco1/flow/mre_slice_eco1.*``), which builds 1.0 first
     - ``make eco1_views`` (``build/eco1/views``)
     - ``make eco1_sources eco1_synth``, then ``signoff run signoff/mre_slice_eco1.toml``
   * - 1 GHz
     - ``make grade1g_final`` (``build/1g/flow/mre_slice_final.*``)
     - ``make grade1g_views`` (``build/1g/views``), ``make grade1g_footprint``
     - ``make final grade1g_sources grade1g_final``, then ``signoff run signoff/mre_slice_1g.toml``

The grade's sign-off compares its ports, pins, pin order and outline with the routed 1.0 database, so the
1.0 layout is built first. ``make grade1g_footprint`` compares the two abstracts pin by pin.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make grade1g_final``, ``make grade1g_views``, ``make grade1g_own_checks``
     - the 1 GHz grade's layout, hand-off views and own checks in ``build/1g``. ``make
       grade1g_footprint`` compares its abstract with 1.0's, ``make grade1g_placed_paths`` and ``make
       grade1g_worst_paths`` give its timing by group, and ``make grade1g_pictures`` its pictures.

Sign-off
~~~~~~~~

All three configurations were **signed off** at release 1.2. ``make signoff`` from a clean checkout of
8e18a72 (run r25) rebuilt the 1.0 layout (the same DEF as release-r23), ECO 1's (the same DEF as eco1-t10)
and the grade's (run g1-r1). The whole sign-off of each with ``--record`` ended in ``SIGNOFF PASS``:
signoff-r25 for ``signoff/mre_slice.toml`` and signoff-eco1-r25 for ``signoff/mre_slice_eco1.toml``, which
left their rows of ``runs/signoff.csv`` unchanged, and signoff-1g for ``signoff/mre_slice_1g.toml``, whose
figures stand in ``runs/signoff.csv`` under ``mre_slice_1g``. Every own check passed on each layout. The
release run of the grade (release-1g) ends with ``SIGNOFF PASS`` and nothing open. The release runs of 1.0
and 1.1 on the same layouts (release-r25, release-eco1-r25) also pass, with the lock and the record
compared. The whole ``make signoff`` took 64 min, with a CI run and the release runs beside it for part of
that time. ``signoff/pending`` is empty.

Results
~~~~~~~

.. image:: layout_1g.png
   :width: 480
   :alt: placement density of the 1 GHz grade, cell buffer in the north row, tree table and descriptors in the south band

The picture shows the placement density of the 1 GHz grade (macros count as full), from ``make
grade1g_pictures`` on g1-r1. ``doc/congestion_1g.png`` is the congestion map of its placement stage's
global route. The figures below are those of the 1 GHz grade, from signoff-1g and the own checks of g1-r1
(``make grade1g_own_checks``), unless the row names another run. The 900 MHz grade's are in Release 1.1
below.

.. list-table::
   :header-rows: 1

   * - target
     - specification (1 GHz grade)
     - measured
     - from
   * - setup at ``SS_aged`` (0.63 V, 100 C, delays +5%), both modes
     - slack >= 0
     - +40.3 ps (``func``); +5.45 ns (``shift``)
     - signoff-1g, slack
   * - hold at ``SS_aged`` and FF
     - slack >= 0
     - +33.8 ps, +13.8 ps
     - signoff-1g, slack
   * - core clock, APB clock, scan shift
     - 1 GHz, 100 MHz, 100 MHz
     - met in ``func`` and ``shift``
     - signoff-1g, slack and sdc
   * - APB crossing bound
     - one core period, 1,000 ps
     - in the grade's functional constraints, met
     - signoff-1g, sdc, exceptions and slack
   * - data and clock transition
     - 90 ps, 50 ps
     - met; data 81.8 ps, clock 41.0 ps at ``SS_aged`` (42.3 ps in the views' clock-net report, which
       reads the router's extraction)
     - signoff-1g, electrical; g1-r1 own clock report
   * - clock skew and insertion at ``SS_aged``
     - 80 ps, 350 ps
     - 51.6 ps, 276.5 ps
     - g1-r1, own clock report
   * - clock above the leaf buffers on M6 and M7
     - only
     - 0 trunk nets elsewhere
     - g1-r1, own clock report
   * - flip-flops behind clock gates
     - >= 90%
     - 99.12% (7,091 of 7,154)
     - g1-r1, own check
   * - standby standard-cell power at ``TT``
     - <= 15% of full load
     - 13.21% (2.910 of 22.030 mW); 18.28% at ``SS_aged``, reported and listed below
     - g1-r1, own check
   * - SLVT cells
     - <= 28%
     - 4.48% (2,360 of 52,638)
     - g1-r1, own check
   * - outline and utilization
     - the 900 MHz outline, 52% +- 1
     - 255.31 x 170.91 um (43,635 um2), 52.16%
     - signoff-1g, goals and frozen; g1-r1, own check
   * - static IR drop per rail, macros at 4.45, 2.78 and 2.23 mW
     - <= 2%
     - 1.28% (VSS, 8.96 mV)
     - signoff-1g, ir
   * - DRC and LVS
     - clean
     - 0 judged markers; every pin traced
     - signoff-1g, drc and lvs (sampled windows)
   * - egress throughput, all links in credit
     - >= 512.0 Gb/s
     - 512.0 Gb/s
     - signoff-1g, bench run workload
   * - ingress throughput, fanout one
     - >= 512.0 Gb/s
     - 512.0 Gb/s
     - signoff-1g, bench run fanout_one
   * - lone-cell latency
     - <= 20 cycles
     - 16 cycles
     - signoff-1g, bench run latency
   * - ports, pins, pin order and outline against the 900 MHz layout
     - unchanged
     - 0 changes; abstracts equal pin by pin
     - signoff-1g, frozen; ``make grade1g_footprint``
   * - cells
     - about 48,000 planned
     - 34,446 synthesized, 52,638 placed and routed
     - signoff-1g (synthesis), g1-r1 (layout)

Open items
~~~~~~~~~~

Figures that touch the SRAM macros rest on their typical-only timing views and stated powers, and are
estimates. These items stood open at release 1.2:

- Standby at ``SS_aged`` is over 15% of full load on both grades, 18.28% on the 1 GHz grade and 17.85% on
  release 1.1, from LVT leakage at 100 C (907.5 uW of the grade's 1,168.8 uW of cell leakage; SLVT
  261.1 uW). The target is judged at ``TT``, where it is met on both. RVT is barred from the layout and was
  not tried on cells with large slack.
- The grade's global route ends with 17 gcell edges one track over the router's reserve at the tops of the
  read-register guides and the foot of the third bank channel, and the placement stage's with 7, each with
  real tracks free. It is release 1.0's weak point at the read buses. The detailed router ends clean.
- The grade's input group, the valid inputs into the beat data registers' enables, is limited by four hold
  buffers on the multiplexer output that the enable shares with the port data (121 ps at ``SS_aged``).
- The plan's size of about 48,000 cells stands against 34,446 synthesized cells.
- The sign-off's mutant run lists control mutant 95, an always-open register clock-gate enable, on every
  configuration. The own clock-gating test ``make own_gating_idle`` catches it on the RTL.
- Control mutant 25 of the register block, open at 1.1, is now proved equal by ``make mutant25_proof``,
  from a start of zeros. An arbitrary start that both copies share is not covered.
- DRC is judged on the windows that the sign-off command samples (94 of 468).

CI
~~

CI runs the grade's lock, design and bench, the check of its derived constraints with a bad case, and the
proof of mutant 25 with its bad case, beside the checks of 1.0 and 1.1. ``.ci/run`` on a clean clone passed
its 19 steps in 11 min 43 s (commit 8e18a72, with a ``make signoff`` running beside it). The proof and its
bad case take about 6 minutes of one core.

Release 1.1
-----------

Release 1.1 of ``mre_slice`` is release 1.0 with ECO 1, which adds ``CTRL.TBL_AUTO_INC``, a table index that
steps by itself on each ``TBL_DATA`` access, so that boot software loads the 2,048 tree-table entries with
one index write (``doc/interface.rst``). The change was made as a functional ECO on the routed 1.0
database, with 63 cells added and no 1.0 cell moved, removed or resized (``runs/010_eco1.rst``). The
released RTL, bench, constraints and flow are unchanged, and the ECO's RTL and bench changes are patches in
``eco/``.

Building
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - release
     - layout
     - sign-off
   * - 1.0 alone
     - ``make final`` (``build/flow/mre_slice_final.*``), ``make views`` for its hand-off views
     - ``signoff run signoff/mre_slice.toml``
   * - 1.1
     - ``make eco1`` (``build/eco1/flow/mre_slice_eco1.*``), which builds 1.0 first;
       ``make eco1_views`` for its hand-off views in ``build/eco1/views``
     - ``make eco1_sources eco1_synth``, then ``signoff run signoff/mre_slice_eco1.toml``

At release 1.1, ``make signoff`` built both from a clean build folder and signed off both, with
``--record``, followed by each one's own checks. The ECO's sign-off configuration includes the locked
limits, names the patched copy in ``eco/mre_slice_eco1.json``, proves the ECO's routed netlist against the
patched RTL, and holds the ports, pins, pin order, outline and placement of the routed 1.0 database frozen.
``make eco1_touched_paths`` reports the worst setup and hold paths into the registers that the ECO touched,
on both layouts. The new flip-flop is on scan chain 6, which is one flip-flop longer (472), and behind the
register block's clock gate. ``doc/integration.rst`` lists what changes for the parent design.

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make eco1``, ``make eco1_views``
     - ECO 1 on the routed 1.0 database, and the hand-off views of its layout
   * - ``make eco1_own_checks``
     - the own checks of the routed ECO layout, as ``make own_checks`` runs them on 1.0
   * - ``make eco1_touched_paths``, ``make eco1_picture``
     - the worst paths into the registers that the ECO touched, before and after it, and the pictures of
       the ECO's layout in ``doc/``

Sign-off
~~~~~~~~

Both configurations were **signed off** at release 1.1. ``make signoff`` from a clean checkout of 307e538
rebuilt the 1.0 layout (run r24, the same DEF as release-r23) and then the ECO's (run eco1-t10). The whole
sign-off of each with ``--record`` ended in ``SIGNOFF PASS``: signoff-r24 for ``signoff/mre_slice.toml``,
which left ``runs/signoff.csv`` unchanged, and signoff-eco1 for ``signoff/mre_slice_eco1.toml``, whose
figures stand in ``runs/signoff.csv`` under ``mre_slice_eco1``. The release runs of both configurations,
release-r24 for 1.0 and release-eco1 for the ECO, end with ``SIGNOFF PASS`` and nothing open, and every own
check passes on both layouts. ``signoff/pending`` is empty.

Results
~~~~~~~

.. image:: layout_eco1.png
   :width: 480
   :alt: placement density of release 1.1, with the 63 cells of ECO 1 outlined in red at the register block

The picture shows the placement density of release 1.1 (macros count as full) with the ECO's 63 cells
outlined in red beside the register block. ``doc/layout_eco1_cells.png`` shows the cells and wires around
them. Both come from ``make eco1_picture`` on eco1-t10.

The figures below are those of release 1.1, from signoff-eco1 and the own checks of eco1-t10
(``make eco1_own_checks``), unless the row names another run.

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - from
   * - setup at ``SS_aged`` (0.63 V, 100 C, delays +5%), both modes
     - slack >= 0
     - +114.3 ps (``func``); +5.43 ns (``shift``)
     - signoff-eco1, slack
   * - hold at ``SS_aged`` and FF
     - slack >= 0
     - +35.1 ps, +12.6 ps
     - signoff-eco1, slack
   * - core clock, APB clock, scan shift
     - 900 MHz, 100 MHz, 100 MHz
     - met in ``func`` and ``shift``
     - signoff-eco1, slack and sdc
   * - data and clock transition
     - 90 ps, 50 ps
     - met; data 81.3 ps, clock 45.1 ps at ``SS_aged`` (44.8 ps in the views' clock-net report, which
       reads the router's extraction)
     - signoff-eco1, electrical; eco1-t10 own clock report
   * - clock skew and insertion at ``SS_aged``
     - 80 ps, 350 ps
     - 46.8 ps, 275.8 ps
     - eco1-t10, own clock report
   * - clock above the leaf buffers on M6 and M7
     - only
     - 0 trunk nets elsewhere
     - eco1-t10, own clock report
   * - flip-flops behind clock gates
     - >= 90%
     - 99.12% (7,091 of 7,154, the ECO's flip-flop included)
     - eco1-t10, own check
   * - standby standard-cell power
     - <= 15% of full load
     - 12.85% (2.588 of 20.130 mW)
     - eco1-t10, own check
   * - SLVT cells
     - <= 28%
     - 4.91%
     - eco1-t10, own check
   * - outline and utilization
     - 1.5:1, 52% +- 1
     - 1.494 (die 255.31 x 170.91 um), 51.39%
     - eco1-t10, own check; outline kept by the frozen check
   * - static IR drop per rail
     - <= 2%
     - 1.18% (VSS, 8.3 mV)
     - signoff-eco1, ir
   * - DRC and LVS
     - clean
     - 0 judged markers; every pin traced
     - signoff-eco1, drc and lvs (sampled windows)
   * - egress throughput, all links in credit
     - >= 460.8 Gb/s
     - 460.8 Gb/s
     - signoff-eco1, bench run workload
   * - ingress throughput, fanout one
     - >= 460.8 Gb/s
     - 460.8 Gb/s
     - signoff-eco1, bench run fanout_one
   * - lone-cell latency
     - <= 20 cycles
     - 16 cycles
     - signoff-eco1, bench run latency
   * - ECO: cells moved, removed; added; nets rerouted
     - 0, 0; at most 66; at most 120 (the ECO's goals)
     - 0, 0 (0 resized); 63; 115
     - signoff-eco1, frozen and goals
   * - cells
     - about 48,000 planned
     - 34,419 synthesized, 53,600 placed and routed
     - signoff-eco1 (synthesis), eco1-t10 (layout)

Open items
~~~~~~~~~~

Figures that touch the SRAM macros rest on their typical-only timing views and stated powers, and are
estimates. These items stood open at release 1.1:

- The plan's size of about 48,000 cells stands against 34,419 synthesized cells
  (``runs/001_first_synthesis.rst``).
- The 1.0 layout's global route ends with 3 gcell edges one track over the reserved capacity at the third
  bank's read-register guide, each with real tracks free. The ECO's repair step reads 4 edges over by 4
  tracks, a difference that was not traced (``runs/010_eco1.rst``). The detailed router ends clean.
- A long net near the slew limit can read under it in the flow's extraction and over it in the
  sign-off's, as one did in signoff-r22. The ECO's repair on extracted wires keeps an 8% margin.
- The sign-off's mutant run lists control mutant 95, an always-open register clock-gate enable, on both
  configurations. The own clock-gating test ``make own_gating_idle`` catches it on the RTL.
- In a draw of mutants of the register block alone on the patched bench, control mutant 25 (the table
  state term of the index step held at 1) survives. It is taken to be equivalent, without a proof.
- DRC is judged on the windows that the sign-off command samples, and the record does not show that
  one of them covers the ECO's cells.

CI
~~

CI applies the patches and runs the ECO configuration's lock, design, bench, coverage and mutant checks
beside 1.0's. With them, at release 1.1, ``.ci/run`` on a clean clone passed its 14 steps in 4 min 19 s
(commit c87b966, with a ``make signoff`` and a release sign-off running beside it) and in 16 min 51 s on an
earlier, busier run (commit b02fd55). The ECO's coverage and mutants took 97 s of the faster run, so they
stay in CI.

Release 1.0
-----------

Release 1.0 of ``mre_slice`` was **signed off** at run r23. The release run of the sign-off on the final
layout (release-r23) ends with ``SIGNOFF PASS`` and nothing open, and every own check of the targets that
the command does not measure passes (``runs/009_closure.rst``). ``signoff/pending`` is empty. The layout is
run r23, rebuilt by ``make signoff`` from a clean checkout of commit 42e7b9f. The figures below come from
its sign-off with ``--record`` (signoff-r23) and its own checks, unless the row names another run. The RTL
is as changed at 297f0ff.

Results
~~~~~~~

.. list-table::
   :header-rows: 1

   * - target
     - specification
     - measured
     - from
   * - setup at ``SS_aged`` (0.63 V, 100 C, delays +5%), both modes
     - slack >= 0
     - +112.1 ps (``func``); +5.43 ns (``shift``)
     - signoff-r23, slack
   * - hold at ``SS_aged`` and FF
     - slack >= 0
     - +35.1 ps, +12.6 ps
     - signoff-r23, slack
   * - core clock, APB clock, scan shift
     - 900 MHz, 100 MHz, 100 MHz
     - met in ``func`` and ``shift``
     - signoff-r23, slack and sdc
   * - data and clock transition
     - 90 ps, 50 ps
     - met; clock 45.1 ps at ``SS_aged``
     - signoff-r23, electrical; r23 own clock report
   * - clock skew and insertion at ``SS_aged``
     - 80 ps, 350 ps
     - 46.8 ps, 275.8 ps
     - r23, own clock report
   * - clock above the leaf buffers on M6 and M7
     - only
     - 0 trunk nets elsewhere
     - r23, own clock report
   * - flip-flops behind clock gates
     - >= 90%
     - 99.12% (7,090 of 7,153)
     - r23, own check
   * - standby standard-cell power
     - <= 15% of full load
     - 12.81% (2.578 of 20.120 mW)
     - r23, own check (runs idle and workload on the final netlist)
   * - SLVT cells
     - <= 28%
     - 4.92%
     - r23, own check
   * - outline and utilization
     - 1.5:1, 52% +- 1
     - 1.494 (die 255.31 x 170.91 um), 51.37%
     - r23, own check; die area within the locked goal
   * - static IR drop per rail
     - <= 2%
     - 1.18% (VSS, 8.3 mV)
     - signoff-r23, ir
   * - DRC and LVS
     - clean
     - 0 judged markers; every pin traced
     - signoff-r23, drc and lvs (sampled windows, see the record)
   * - egress throughput, all links in credit
     - >= 460.8 Gb/s
     - 460.8 Gb/s
     - signoff-r23, bench run workload
   * - ingress throughput, fanout one
     - >= 460.8 Gb/s
     - 460.8 Gb/s
     - signoff-r23, bench run fanout_one
   * - lone-cell latency
     - <= 20 cycles
     - 16 cycles
     - signoff-r23, bench run latency
   * - cells
     - about 48,000 planned
     - 34,397 synthesized, 53,537 placed and routed
     - signoff-r23 (synthesis), r23 (layout)

Release 1.1's ``make signoff`` rebuilt this layout as run r24, with the same DEF, and its sign-off
(signoff-r24) gave the same recorded figures.

Open items
~~~~~~~~~~

Figures that touch the SRAM macros rest on their typical-only timing views and stated powers, and are
estimates. These items stood open at release 1.0 (``runs/009_closure.rst``):

- The plan's size of about 48,000 cells stands against 34,397 synthesized cells
  (``runs/001_first_synthesis.rst``).
- The layout's global route ends with 3 gcell edges one track over the reserved capacity at the third
  bank's read-register guide, each with real tracks free. Write data to the write selection below the
  row shares that channel with the read nets. The placement stage's global route and the detailed
  router end clean.
- A long net near the slew limit can read under it in the flow's extraction and over it in the
  sign-off's, as one did in signoff-r22. The route stage's repair on extracted wires found nothing to
  mend in r23.
- The sign-off's mutant run still lists control mutant 95, an always-open register clock-gate enable.
  The own clock-gating test ``make own_gating_idle`` catches it on the RTL.

Views
~~~~~

``make views`` builds the hand-off views from the routed block into ``build/views`` and checks each one.
``doc/integration.rst`` describes them and what the parent design must provide. ``make eco1_views``
builds and checks the same views of release 1.1 into ``build/eco1/views``.

.. list-table::
   :header-rows: 1

   * - view
     - file
   * - layout
     - ``mre_slice.gds``
   * - abstract
     - ``mre_slice.lef`` (M1 to M7 obstructed, supply pins on M9)
   * - timing models at ``SS_aged``, TT and FF
     - ``mre_slice_<corner>.lib``, checked against the block's own netlist and SPEF
   * - netlist and parasitics
     - ``mre_slice.v``, ``mre_slice_<corner>.spef``
   * - constraints
     - ``mre_slice_func.sdc``, ``mre_slice_shift.sdc``
   * - clock nets
     - ``mre_slice_clock_nets.rpt`` (every clock net, its level, length by layer, worst transition on
       the router's extraction, which the report names)
   * - kit tightening
     - ``kit/tighten_kit.py``, with its check ``make kit_check``

Known limits of the release:

- The SRAM macros have typical-only timing views and stated powers, so every figure through them is an
  estimate, and the GDS holds them as empty cells.
- DRC is judged on the windows that the sign-off command samples (94 of 468).
- LVS traces metal to the cells' pins, since ASAP7 has no LVS deck.
- The extraction rules hold one process corner, so every corner's SPEF carries the same parasitics.
- The abstract blocks M1 to M7 with no cut-outs at its edge pins, and no parent route into it has been
  tried.

Building
~~~~~~~~

.. list-table::
   :header-rows: 1

   * - command
     - what it does
   * - ``make synth``
     - the tightened kit and the synthesized netlist
   * - ``make groute``, ``make final``
     - floorplan, placement and global route; clock tree, routing, fill and GDS
   * - ``make views``
     - hand-off views: GDS, LEF, a timing model and SPEF for each corner, netlist, SDC of each mode and
       the clock-net report, each read back, with the model and the abstract checked against the
       block (``make views_bad`` shows each new check failing on a known fault)
   * - ``make own_checks``
     - the own checks of the routed layout (scan shift, X from reset, clocks, gating and standby power,
       SLVT share, outline)
   * - ``make own_gating_idle``, ``make kit_check``
     - the clock-gating test on the RTL and the read-back of the tightened kit, both in CI with their
       bad cases
   * - ``make worst_paths``
     - the ten worst setup and hold paths and the worst of each path group, per mode at ``SS_aged`` and
       FF, on the own extraction
   * - ``make model``
     - the Murphi models of the queue protocol (not in CI)

RTL freeze
~~~~~~~~~~

The RTL was frozen at commit bdce38d, and the outline with it, which the locked limits now hold as the
goal ``die_area_um2`` of at most 43,636 um2. From then on an RTL change needs a reason from a report, a
review finding or a failing test, written in its commit message. Commit 297f0ff changed it for two review
findings, DR-14 and DR-15, each shown first by a failing testbench run (``runs/008_reset_release.rst``).
The outline did not change. Coverage and mutants run in CI.
