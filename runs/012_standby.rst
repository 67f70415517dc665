Standby power at SS_aged, release 1.3
=====================================

Release 1.2 met the standby target at ``TT`` on both grades, but at ``SS_aged`` (0.63 V, 100 C) the idle
run drew 17.85% of full load on release 1.1 and 18.28% on the 1 GHz grade. Release 1.3 brings both under
15% at ``SS_aged`` as well, in two configurations: ``mre_slice_lp``, release 1.1 with its threshold
flavours swapped on the routed database (runs lp-r1 and lp-r2), and ``mre_slice_1g_lp``, a new layout of
the grade in the same slot from release 1.1's RTL with one patch, swapped the same way (runs lp1g-r1 and
lp1g-r2). The locked bench and constraints did not change. Standby figures are those of the own standby
check (``make lp_own_checks``, ``make lp1g_own_checks``), which times both workloads' activity on each
netlist with its own extraction.

Breakdown
---------

``make lp_breakdown_eco1`` and ``make lp_breakdown_1g`` split the idle and workload power of each released
layout at ``SS_aged`` by class. The clock network is walked from each clock's source, so the tree above the
gates is every buffer that no gate feeds, and flip-flops are gated or not by what drives their clock. The
breakdown reads power from the router's timer, whose ratio lies 0.08 to 0.15 points under the own check's
(17.70% and 18.20% against 17.85% and 18.28%).

.. list-table:: idle and workload power at ``SS_aged`` by class (uW)
   :header-rows: 1

   * - class
     - 1.1 idle dynamic
     - 1.1 workload dynamic
     - 1.1 leakage
     - grade idle dynamic
     - grade workload dynamic
     - grade leakage
   * - tree above the gates
     - 428.2
     - 428.2
     - 1.9
     - 486.6
     - 486.6
     - 1.9
   * - clock gates
     - 19.2
     - 47.3
     - 1.9
     - 21.3
     - 49.9
     - 1.9
   * - tree below the gates
     - 0.0
     - 2,061.4
     - 26.5
     - 0.0
     - 2,005.2
     - 25.5
   * - gated flip-flops
     - 0.0
     - 5,247.8
     - 198.2
     - 0.0
     - 5,247.7
     - 202.0
   * - ungated flip-flops
     - 56.6
     - 63.0
     - 2.0
     - 63.6
     - 70.3
     - 2.4
   * - logic
     - 1,514.0
     - 8,674.5
     - 823.8
     - 1,725.6
     - 10,279.9
     - 937.6
   * - all standard cells
     - 2,018.0
     - 16,522.2
     - 1,054.3
     - 2,297.1
     - 18,139.6
     - 1,171.4

By unit, the cell buffer's logic draws 1,412 uW of the 1.1 layout's 2,018 uW of idle dynamic power and
1,623 of the grade's 2,297 uW. With no traffic the bank rotation still runs, and each bank pair's address
and write-data multiplexers follow the owner of the phase every cycle. The writers' data registers keep the
last beats of the earlier traffic, so the 1,024 write-data inputs of the four bank pairs and their long
wires toggle every second cycle although no bank is enabled. The tree above the gates (428 and 487 uW)
clocks the 14 SRAMs, the synchronizers and the counters, which the plan keeps running. Cell leakage is
1,054 and 1,171 uW, with LVT 791 and 910 uW and SLVT 264 and 262 uW.

Dry run and levers
------------------

The dry run (same targets) runs the swap plan of the stage in the breakdown's session and times both
workloads again on the swapped netlist.

.. list-table:: dry run of the swaps at ``SS_aged``
   :header-rows: 1

   * - figure
     - 1.1
     - grade (g1-r1)
   * - swaps (a cell changed twice counts twice)
     - 49,017
     - 45,340
   * - cell leakage (uW)
     - 1,054.3 to 288.6
     - 1,171.4 to 363.0
   * - idle dynamic power (uW)
     - 2,018.0 to 1,926.2
     - 2,297.1 to 2,162.5
   * - workload dynamic power (uW)
     - 16,522.2 to 15,442.6
     - 18,139.6 to 16,967.2
   * - leakage that fits 15% (uW)
     - 541.5 to 459.0
     - 498.6 to 450.1
   * - standby at ``SS_aged``
     - 17.70% to 14.12%
     - 18.20% to 14.63%

On 1.1 the swaps alone reach the target, since its paths hold about 117 ps of slack against a 55.6 ps
guard, so the lever there is the swap stage alone. On the grade the swaps would leave 14.63% by the
breakdown's timer, 0.37 points under the target, a margin that rests on every allowed swap and on the
breakdown's timer. The cell buffer's idle dynamic power is 70% of the grade's idle dynamic power and has
one cause, so the grade's lever is that cause, removed in the RTL (``lp/lp_rtl.patch``): a bank pair's
address and write data follow the owner only in a cycle in which the owner enables the bank pair, and stay
on writer 0's otherwise. The change is invisible at the
ports, since a bank pair reads or writes only with its chip enable high. It needs a new layout of the grade
in the same slot, followed by the swap stage.

On the new layout (``make lp_breakdown_1g_layout``) the cell buffer's idle dynamic power is 67 uW against
1,623 uW on g1-r1, and the whole idle dynamic power 742 uW against 2,297 uW. The tree above the gates
(472 uW) is now most of it. Its standby at ``SS_aged`` is 10.56% before any swap, and a dry run of the
swaps on it gives 6.57%.

The patch follows ECO 1's pattern. It applies to a copy of ECO 1's patched RTL in ``build/1g_lp/rtl``, the
grade's bench (ECO 1's bench with the grade's patch) passes on it unchanged (``signoff run
signoff/mre_slice_1g_lp.toml --only lock,design,bench``: 16 of 16 bench items, 512.0 Gb/s both ways,
16 cycles of latency), and the sign-off's equiv and rtl checks compare the layout with the patched RTL.

Swap stage
----------

The stage runs on a copy of the routed database. The router extracts the start (the own checks'
extraction rules), loads the slow corner alone with the project's constraints, as the sign-off times it,
and plans the swaps: SLVT to LVT first, then LVT to RVT, each cell ranked by leakage saved over the delay
that its library twin adds at a mid-table point. Cells whose paths keep more than 150 ps over the guard
go in one step, the rest in batches of 1,000 by rank. After each batch every cell of it whose worst path
fell under the guard, or whose output net or its loads went over 82.8 ps, goes back. A second session
with the ``shift`` constraints applies the plan and takes back what fails there. The stage then applies
the plan's list to the database and writes the layout through the flow's final report and GDS merge.
Clock tree cells and clock gates keep their cells.

The first stage of each configuration (lp-r1, lp1g-r1) checked only that no path under the guard lost
slack on the router's extraction, and put back the flip-flops on the clock leaves of those that did (78 on
the grade). Its sign-off then read the grade's worst input path, ``ing1_valid`` into
``g_ingress[1].ingress.beat_data[203]``, at 45.18 ps against 45.38 ps on the new layout. The plan had kept
that path's cells, since it stood under the guard, so the loss came from flip-flops swapped on its clock
leaves, whose lighter clock pins move the leaf edges. The extractions also disagree on the worst paths:
the router's read 1.1's start at +107.4 ps and the grade's new layout at +37.2 ps, the own checks' at
+117.0 and +50.2 ps, the sign-off's at +114.3 and +45.4 ps. The plan of lp-r2 and lp1g-r2 therefore keeps
every flip-flop on the launch and capture leaves of the paths under the guard from the start, and reads the
guard with 8 ps over it (63.6 and 58.0 ps). The sign-off then read that input path at +46.27 ps, 0.9 ps over
its start. In a session with two corners loaded, as the flow's stage scripts load them, the router read
1.1's start at +148.6 ps of setup and -19.8 ps of hold at FF into an SRAM; with the slow corner alone it read
+116.0 ps, so the plan runs with one corner (``tools/README.rst``, Swap plan).

.. list-table:: the swap plans
   :header-rows: 1

   * - figure
     - lp-r2 (1.1)
     - lp1g-r2 (grade's new layout)
   * - start's worst setup on the router's extraction
     - +107.4 ps
     - +37.2 ps
   * - endpoints under the guard (with the margin)
     - 0
     - 141
   * - cells kept: clock network, flip-flops on those paths' leaves
     - 878, 0
     - 862, 481
   * - SLVT to LVT: swapped of candidates (back for guard, transition)
     - 2,350 of 2,632 (25, 16)
     - 1,857 of 2,585 (141, 4)
   * - LVT to RVT: swapped of candidates (back for guard, transition)
     - 45,502 of 52,440 (2,680, 474)
     - 42,505 of 50,986 (3,836, 223)
   * - cells changed: SLVT to LVT, SLVT to RVT, LVT to RVT
     - 726, 1,619, 43,876
     - 795, 1,060, 41,432
   * - cells changed in all (ceiling)
     - 46,221 (46,500)
     - 43,287 (43,500)
   * - taken back in ``shift``
     - 0
     - 0
   * - paths under the guard that lost slack
     - 0
     - 0
   * - worst setup after, router's extraction
     - +63.6 ps
     - +37.6 ps, under the guard from the start

Results
-------

.. list-table:: standby power and leakage (own standby check)
   :header-rows: 1

   * - run
     - standby at ``TT``
     - standby at ``SS_aged``
     - idle / workload at ``SS_aged`` (mW)
     - leakage at ``SS_aged``, LVT / SLVT / RVT (uW)
     - leakage at ``TT`` (uW)
   * - release 1.1 (eco1-t10)
     - 12.85%
     - 17.85%
     - 3.074 / 17.220
     - 788.4 / 263.9 / 0
     - 125.3
   * - lp-r2
     - 12.63%
     - 14.29%
     - 2.229 / 15.600
     - 145.1 / 62.6 / 98.8
     - 33.1
   * - release 1.2 grade (g1-r1)
     - 13.21%
     - 18.28%
     - 3.464 / 18.950
     - 907.5 / 261.1 / 0
     - 137.2
   * - grade's new layout, before its swaps
     - 4.94%
     - 10.56%
     - 1.947 / 18.430
     - 923.9 / 276.6 / 0
     - 140.9
   * - lp1g-r2
     - 4.61%
     - 6.81%
     - 1.138 / 16.710
     - 185.5 / 114.3 / 111.9
     - 46.4

Each figure is the ratio of the idle run's to the workload run's standard-cell power, from both runs'
activity on the changed netlist with its own extraction. The swaps cut the workload's dynamic power too,
mostly the clock energy of the swapped flip-flops (17.22 to 15.60 mW at ``SS_aged`` on 1.1), which lowers
the leakage that fits. On 1.1 it fell from 474 to 437 uW by the own check's figures, against the 306 uW
reached; on the grade's new layout it stands at 2,022 uW, against 412 uW.

.. list-table:: cells swapped by unit (``make lp_breakdown_lp``, ``make lp_breakdown_1g_lp``)
   :header-rows: 1

   * - unit
     - lp-r2 SLVT to LVT
     - lp-r2 SLVT to RVT
     - lp-r2 LVT to RVT
     - lp1g-r2 SLVT to LVT
     - lp1g-r2 SLVT to RVT
     - lp1g-r2 LVT to RVT
   * - apb_bridge
     - 0
     - 53
     - 551
     - 1
     - 71
     - 513
   * - cell_buffer
     - 117
     - 318
     - 6,120
     - 132
     - 447
     - 5,469
   * - control_core
     - 371
     - 477
     - 22,836
     - 393
     - 211
     - 22,417
   * - registers
     - 128
     - 36
     - 2,838
     - 175
     - 23
     - 2,758
   * - tree_table
     - 34
     - 19
     - 1,099
     - 0
     - 16
     - 1,151
   * - feeds no register
     - 76
     - 716
     - 10,432
     - 94
     - 292
     - 9,124

A unit here is that of a named register or macro, and logic and buffers count with the nearest register
or macro that they feed; "feeds no register" is what reaches only ports. By class, the swaps took the
gated flip-flops' leakage at ``SS_aged`` from 198.2 to 58.3 uW on 1.1 and from 198.3 to 70.0 uW on the
grade's new layout, and the logic's from 823.8 to 217.8 uW and from 973.5 to 311.3 uW. The tree and the
clock gates kept their cells and their leakage (30.3 and 30.1 uW).

.. list-table:: worst setup slack at ``SS_aged`` by group, ``func`` (ps, own extraction)
   :header-rows: 1

   * - group
     - 1.1
     - lp-r2
     - g1-r1
     - grade's new layout
     - lp1g-r2
   * - input ports
     - +117.0
     - +70.0
     - +45.9
     - +50.2
     - +50.6
   * - register block counters
     - +117.7
     - +73.1
     - +55.2
     - +67.9
     - +66.7
   * - g_link
     - +225.8
     - +78.6
     - +112.2
     - +113.3
     - +66.9
   * - egress scheduler
     - +138.0
     - +82.8
     - +67.6
     - +99.4
     - +71.6
   * - free_map
     - +168.0
     - +77.4
     - +67.7
     - +139.8
     - +72.7
   * - top registers
     - +309.1
     - +79.7
     - +212.6
     - +175.3
     - +71.0
   * - queue_manager
     - +156.1
     - +83.7
     - +81.4
     - +93.3
     - +74.7
   * - registers
     - +321.7
     - +90.0
     - +250.7
     - +237.3
     - +77.0
   * - macro write
     - +213.2
     - +83.9
     - +138.7
     - +159.0
     - +81.8
   * - registers_gate
     - +195.2
     - +82.8
     - +233.1
     - +281.7
     - +105.6
   * - g_ingress
     - +299.1
     - +94.7
     - +217.4
     - +216.9
     - +84.0
   * - output ports
     - +203.4
     - +107.8
     - +85.4
     - +99.2
     - +88.2

.. list-table:: worst hold slack at FF by group, ``func`` (ps, own extraction)
   :header-rows: 1

   * - group
     - 1.1
     - lp-r2
     - g1-r1
     - grade's new layout
     - lp1g-r2
   * - free_map
     - +12.2
     - +14.1
     - +14.9
     - +14.9
     - +15.1
   * - top registers
     - +15.3
     - +15.2
     - +13.0
     - +16.0
     - +15.1
   * - g_link
     - +13.8
     - +13.7
     - +14.9
     - +13.4
     - +13.8
   * - queue_manager
     - +14.9
     - +14.9
     - +13.7
     - +13.4
     - +13.8
   * - g_egress
     - +14.0
     - +20.7
     - +15.1
     - +15.0
     - +13.9
   * - g_ingress
     - +15.2
     - +14.0
     - +14.4
     - +14.7
     - +14.6
   * - cell_buffer
     - +15.0
     - +21.3
     - +14.2
     - +15.3
     - +16.4
   * - registers
     - +14.9
     - +14.2
     - +14.9
     - +15.1
     - +14.2
   * - register block counters
     - +15.8
     - +17.5
     - +15.1
     - +15.3
     - +14.5
   * - macro write
     - +16.1
     - +24.1
     - +16.5
     - +14.7
     - +22.8

Swapped cells lose setup slack down to the guard, and hold moves by under 1 ps either way: slower cells
lengthen the data paths, and the RVT flip-flops' lighter clock pins move the leaf edges a little.

Every swap that the plans kept holds its output net and the loads on it at or under 82.8 ps on the router's
extraction, in ``func`` and ``shift``; 474 and 223 LVT to RVT swaps went back for it. The own checks'
extraction reads the worst of those nets higher, 85.6 ps (``AO32x2`` driving ``_37942_``, lp-r2) and 85.2 ps
(the input buffer ``input403``, lp1g-r2), and the sign-off's electrical check reads the worst data
transition of each layout at 86.6 ps (``load_slew103156/A`` and ``_44253_/B1``) in both modes, under the
90 ps limit. The three extractions read these nets up to about 4 ps apart, which the 7.2 ps between the
82.8 ps of the plan and the limit covers.

Sign-off
--------

``make signoff`` on a clean checkout of b1f33b1 (run r26) rebuilt every layout in order and signed each
off with ``--record``. Its DEFs are those of the working runs: 1.0 ``5e5f4954c4e4`` (release-r23), 1.1
``5646c09cbba1`` (eco1-t10), the 1.2 grade ``36f146abb5e9`` (g1-r1), ``mre_slice_lp`` ``e78d9bbdca3d``
(lp-r2), and the grade's new layout ``a607acefa2b2`` with its swapped form ``d8e9cdc2d558`` (lp1g-r2), by
SHA-1. The rows of 1.0, 1.1 and the 1.2 grade in ``runs/signoff.csv`` came out unchanged, and the two new
configurations' rows were added. From the run's log, for ``mre_slice_lp`` (signoff-lp)::

    PASS  frozen       25 of 25 items passed, 145 s
    PASS  slack        36 of 36 items passed, 125 s
    PASS  electrical   13 of 13 items passed, 122 s
    PASS  equiv        6 of 6 items passed, 112 s
    PASS  bench        16 of 16 items passed, 388 s
    PASS  drc          3 of 3 items passed, 683 s
    SIGNOFF PASS mre_slice_lp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    own checks: 6 passed, 0 failed
    standby_bad fails on its bad case as expected

and for ``mre_slice_1g_lp`` (signoff-1g-lp)::

    PASS  frozen       25 of 25 items passed
    PASS  goals        10 of 10 items passed
    SIGNOFF PASS mre_slice_1g_lp: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record
    own checks: 6 passed, 0 failed

The frozen check found 0 changes in ports, pins, pin order, outline, placement, clock tree, logic and
each of M1 to M9 and V1 to V9 on both, and the goals read 46,221 and 43,287 resized cells (ceilings 46,500
and 43,500), with none added, removed or moved and no net rerouted. The release runs in the project's
checkout, which compare the lock and the record, end in ``SIGNOFF PASS`` with nothing open: release-lp
and release-1g-lp (30 passed each), and those of 1.0, 1.1 and the 1.2 grade on the same layouts
(release-r26, 29 passed; release-eco1-r26 and release-1g-r26, 30 passed each).

What failed or went unchecked
-----------------------------

- lp-r1 and lp1g-r1 left the clock leaves of the paths under the guard free, and the sign-off found the
  grade's worst input path 0.2 ps below its start (above). Both were replaced by lp-r2 and lp1g-r2.
- The dry run's swap counts differ from the stage's, since the dry run reads the own checks' extraction and
  the stage the router's; the dry run is an estimate.
- The breakdown's power comes from the router's timer and the verdicts from the own check; they differ by
  0.05 to 0.15 points of ratio.
- With two corners loaded, the RVT libraries at FF carry arcs of ``XOR2``, ``XNOR2`` and ``HAxp5`` cells that
  the aged slow libraries do not, and the router drops them with a warning (``tools/README.rst``). The
  stage's plan loads one corner, and the sign-off and the own checks time each corner alone, so no figure
  here rests on such a session.
- The guard's 8 ps margin is taken from the starts' worst paths, not from every path; the sign-off's slack
  check on both layouts is the test of it. The own checks' extraction reads some swapped cells' output nets
  over 82.8 ps (at most 85.6 ps), where the router's, which the plan reads, holds them at or under it.
- The RTL patch is checked by the bench, the sign-off's equiv and rtl checks and its mutant draw; no
  new bench test drives the bank inputs with no traffic.
