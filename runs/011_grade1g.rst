Speed grade 1 GHz, release 1.2
===============================

The 1 GHz grade ``mre_slice_1g`` is release 1.1 laid out anew with ``clk`` at 1.000 ns. It reads ECO 1's
patched copy of the RTL (``build/eco1/rtl``) and a copy of ECO 1's patched bench with one patch of its own
(``grade1g/grade1g_tb.patch``), which takes the throughput figures' rate from the clock period of the run.
Its functional constraints are written from the 900 MHz constraints by ``constraints/derive_grade.py``, which
changes only the core period and the APB crossing bound (1,000 ps). Every stage of the 900 MHz flow runs for
the grade with the grade's netlist, constraints and layout settings (``grade1g/config.mk``, which adds
nothing to the 900 MHz settings) in ``build/1g``: ``make grade1g_final``. The RTL did not change.

First synthesis
---------------

Run synth-1g synthesized the RTL of release 1.1 with the same script and settings as the 900 MHz grade, at
1.000 ns.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 at 1.111 ns
     - synth-1g at 1.000 ns
   * - cells (buffers and ties left out)
     - 34,401
     - 34,428
   * - cells, all
     - 34,419
     - 34,446
   * - standard-cell area
     - 4,867.4 um2
     - 4,886.7 um2
   * - SLVT cells
     - 1,233 (3.6%)
     - 1,944 (5.6%)
   * - worst slack by the synthesis estimate
     - +31.1 ps
     - -43.1 ps

The estimate times ideal clocks and wires by fan-out alone. At 1.000 ns it misses at ``ing1_valid`` into
``g_ingress[1].ingress.port_ready`` (-43.1 ps) and at the register block's counter carries (-19.2 ps and
better); synthesis bought the shorter period with 711 more SLVT cells and 19 um2.

Placement
---------

The placed grade (run g1-r1) holds 20,261 um2 of cells, taps and macros, 47.4% of the core, against
20,248 um2 for the 900 MHz layout r24. The routed design may reach 53% of the core, 22,641 um2, so the
placement left 2,380 um2 for the tree, buffering and hold repair, which took 1,699 um2 on the 900 MHz
layout. It fits, and the flow went on. The routed grade holds 22,282 um2 (52.16% of the core), which
uses 335 um2 of the 694 um2 between the 900 MHz layout (21,947 um2) and 53%.

The placed timing by group comes from ``make grade1g_placed_paths`` at ``SS_aged``, with ideal clocks, the
scan flip-flops and clock gates in place, the constraints' derates and uncertainty, and wires estimated from
placement. The 900 MHz layout's placement (r24) is timed with the grade's constraints for comparison.

.. list-table::
   :header-rows: 1

   * - group (worst path in g1-r1)
     - r24 placed, at 1.000 ns (ps)
     - g1-r1 placed (ps)
     - g1-t2 placed (ps)
   * - input ports (``ing0_valid`` to ``g_ingress[0].ingress.stamp[6]``)
     - +9.6
     - -52.3
     - +39.0
   * - egress scheduler (``grant_queue[0]`` to the queue manager's ``spill_cell[29]``)
     - -19.0
     - +12.0
     - +17.6
   * - output ports (``beat_data[241]`` to ``scan_out[15]``)
     - +30.2
     - +36.9
     - -16.1
   * - register block counters (``counter[320]`` to ``counter[351]``)
     - +7.2
     - +44.4
     - +38.6
   * - free map (a drop select to ``free_count[8]``)
     - -15.0
     - +58.9
     - +23.1
   * - queue manager
     - +68.7
     - +105.9
     - +49.2

The input group's worst path in g1-r1 ran from the pin at the west edge (0, 86 um) east and south to the
stamp registers of ingress 0, which placement put beside the queue manager at about (157, 13 um), where
their outputs go. The enable (``advance`` with ``due`` at 3) was built at (83, 64 um), so the path crossed
230 um of wire with six repeaters, and 441 ps of the 465 ps inside the slice.

Trial g1-t2 put the ingress registers that the valid and start-of-cell pins load in the same cycle
(``due``, ``port_ready``, ``stamp``, ``slot``, ``cut_seen`` and ``stray_seen``, 60 flip-flops) into the
ingress column beside the pins. The placed input group went from -52.3 to +39.0 ps, and the stamp
registers' paths out to the queue manager kept +300 ps. After the tree and repair, however, the worst path
of both layouts is the beat data registers' enable, and g1-t2 was worse there:

.. list-table::
   :header-rows: 1

   * - figure
     - g1-r1
     - g1-t2
   * - setup, tree built, after repair (``clk`` group, ``beat_data``)
     - +11.0 ps
     - +3.3 ps
   * - setup at global route after repair
     - +34.3 ps
     - +7.5 ps
   * - area at global route
     - 22,282 um2
     - 22,376 um2

The 60 registers crowd the foot of the ingress column, where the beat data registers and their input
multiplexers stand, and the column is a fence to all other cells, so the enable logic moved further out.
The trial was dropped, and the layout kept the 900 MHz settings unchanged.

Tree, repair and routing
------------------------

The flow's repair after the tree met every path at ``SS_aged`` with estimated wires, with 2,647 hold
buffers, 722 slew buffers and 2,856 cells moved to another threshold voltage (the 900 MHz layout: 3,073
hold buffers and 389 slew buffers). The repair at global route added 1,006 hold buffers and left +34.3 ps
setup and +15.0 ps hold at FF. Detailed routing ended with 0 violations, and the routed repair found no pin at or
over a slew or load limit on the extracted wires (setup +36.7 ps, hold +14.2 ps). The flow's final report on the extracted layout reads +36.6 ps setup at
``SS_aged``, +14.2 ps hold at FF, and a worst data slew of 84.7 ps.

The worst path of each group on the routed layout (``make grade1g_worst_paths``, OpenROAD's extraction of
the final DEF), against release 1.0's layout at 900 MHz (r22, as recorded in the closure record) and the
same figure less the 111 ps that the shorter period takes:

.. list-table::
   :header-rows: 1

   * - group
     - r22 at 1.111 ns (ps)
     - r22 less 111 ps
     - g1-r1 at 1.000 ns (ps)
   * - input ports (``ing1_valid`` to ``g_ingress[1].ingress.beat_data[134]``)
     - +112.4
     - +1.4
     - +45.9
   * - register block counters (``counter[416]`` to ``counter[447]``)
     - +112.8
     - +1.8
     - +55.2
   * - egress scheduler (``grant_queue[0]`` to ``spill_cell[30]``)
     - +177.6
     - +66.6
     - +67.6
   * - free map (``drop_select[21]`` to ``map_count[8]``)
     - +217.4
     - +106.4
     - +67.7
   * - queue manager (``stamp_now[1]`` to a queue's gate enable)
     - +149.7
     - +38.7
     - +81.4
   * - output ports (``egr1_data[12]``)
     - +184.9
     - +73.9
     - +85.4

The input group is limited by hold repair. The beat data register's enable and its data meet in the
multiplexer in front of the flip-flop, and the four hold buffers that repair put on the multiplexer's output,
for the data input's 0 ps minimum external delay, add 121 ps at ``SS_aged`` to the enable's path as well.
The capture clock of the beat data registers, behind the ingress gate, arrives 32 ps before the register
that the port budgets count from. The counter carries were rebuilt by synthesis and sized by repair, and
the scheduler's 22 logic levels were sized and moved to SLVT by repair.

Hold on the routed layout is thinnest at FF, where the worst path of every register group is a scan hop
between neighbouring flip-flops that repair held to its 15 ps target:

.. list-table::
   :header-rows: 1

   * - group
     - worst hold at FF (ps)
     - path
   * - top registers
     - +13.0
     - ``g_ingress[0].ingress.beat_index[0]`` to ``reset_ingress[0]/SI``
   * - queue manager
     - +13.7
     - a queue head to another queue head's ``SI``
   * - cell buffer, ingress, scheduler, link arbiters, register block, free map, egress, tree table
     - +14.2 to +15.4
     - scan hops
   * - macro write
     - +16.5
     - ``tree_table.access_state[2]`` to a table macro's ``we_in``
   * - input ports
     - +31.2
     - ``apb_pwdata[15]`` to ``apb_bridge.request_write_data[15]``
   * - output ports
     - +45.0
     - ``g_egress[1].egress.port_data[214]`` to ``egr1_data[214]``

At ``SS_aged`` the worst hold is +33.7 ps (a cell buffer scan hop).

No violation was left on the routed layout, so the scripted ECO stage that closes the last violations was
not needed and was not run.

Global route
------------

The placement stage's global route (``doc/congestion_1g.png``) ends with 7 gcell edges one track over the
capacity that the router's layer adjustments leave, each with real tracks free, where the 900 MHz layout
had none. The route stage's global route ends with 17 such edges (the 900 MHz layout: 3). They lie at the
tops of the bank channels' read-register guides (y 110.6 to 112.3 um) and at the foot of the third channel
(153.9, 82 um). The nets there are the read buses of the cell buffer's banks and their repeaters on their
way east along the strip below the row, the weak point found in the closure record of release 1.0; that
record's trials showed the planned route cannot hold them all, and no further change was made. Detailed
routing ended with 0 violations.

Threshold voltages
------------------

.. list-table::
   :header-rows: 1

   * - layout
     - standard cells
     - LVT
     - SLVT
     - RVT
   * - 1.1 (eco1-t10), 900 MHz
     - 53,600
     - 50,968
     - 2,632 (4.91%)
     - 0
   * - g1-r1, 1 GHz
     - 52,638
     - 50,278
     - 2,360 (4.48%)
     - 0

LVT is the base flavour. Synthesis and repair chose SLVT for the cells of paths that need it, and repair
moved 2,856 cells at the tree and 912 at global route between flavours, in both directions. RVT is barred
from the layout, as in the 900 MHz grade, and read only for the port drivers of the constraints.

Pictures
--------

``make grade1g_pictures`` writes ``doc/layout_1g.png``, the routed grade with its placement density
(macros count as full), and ``doc/congestion_1g.png``, the congestion map of the placement stage's global
route, with the 7 edges in red.

Standby power at both corners
-----------------------------

The own standby check (``make grade1g_own_gating_power``, ``make eco1_own_checks``) judges the target at
``TT`` and now also reports the ratio at ``SS_aged``, from the same workload and idle dumps and the same
parasitics, with the leakage of each flavour.

.. list-table::
   :header-rows: 1

   * - figure
     - 1.1 (eco1-t10)
     - grade (g1-r1)
   * - flip-flops behind a clock gate
     - 99.12% (7,091 of 7,154)
     - 99.12% (7,091 of 7,154)
   * - cell power, workload / idle at ``TT``
     - 20.130 / 2.588 mW
     - 22.030 / 2.910 mW
   * - standby at ``TT`` (target, at most 15%)
     - 12.85%
     - 13.21%
   * - leakage at ``TT``, LVT / SLVT / RVT
     - 81.1 / 44.2 / 0 uW
     - 93.1 / 44.1 / 0 uW
   * - cell power, workload / idle at ``SS_aged``
     - 17.220 / 3.074 mW
     - 18.950 / 3.464 mW
   * - standby at ``SS_aged`` (report)
     - 17.85%
     - 18.28%
   * - leakage at ``SS_aged``, LVT / SLVT / RVT
     - 788.4 / 263.9 / 0 uW
     - 907.5 / 261.1 / 0 uW

Both layouts are over 15% at ``SS_aged``, which stands as a weakness of each. The cause is LVT leakage at
100 C: of the grade's 3.46 mW idle power at ``SS_aged``, 1.17 mW is leakage and 0.91 mW of that is LVT, while
SLVT, which the timing spent path by path, leaks 0.26 mW, about the same as in 1.1. Without leakage the
grade's idle power would be 12.9% of its workload power at ``SS_aged``. The grade's LVT leaks 15% more than
1.1's from fewer cells (50,278 against 50,968), which are larger: the standard-cell area is 7,468 against
7,140 um2 in the sign-off's figures. To reach 15% at ``SS_aged`` the grade's cell
leakage would have to fall from 1.17 to 0.44 mW, that is the SLVT's 0.26 mW and a fifth of the LVT's, so
moving the cells of large slack to RVT, which the plan allows, would not close it alone. RVT is barred from
the layout as in the 900 MHz grade, and no layout with it was tried.

Control mutant 25
-----------------

Control mutant 25 of the register block (the table-state term of ECO 1's index step held at 1) survived a
draw of register-block mutants on the patched bench and was taken to be equivalent without a proof in the
ECO's record. ``make mutant25_proof`` now proves it. A miter holds the register block and its mutated copy
beside one tree table, which the original block drives and whose memory reads are free, with the clock
gates and the reset copies wired as in the slice, every other input free, every flip-flop starting at 0
and the reset held for four edges. The property that every output of the two blocks is equal in every cycle
is proved by SymbiYosys with ABC's PDR engine in 290 s. Since the tree table sees the same inputs from
either block while their outputs agree, the slice's outputs are equal too. ``make mutant25_proof_bad``
holds the auto-increment term at 1 instead, and the same proof finds the difference in frame 29 (53 s).
With ``table_done`` a free input of the register block alone, the miter fails at step 17, so the tree
table must be in the proof's scope. The equivalence tool gave no answer on this question
(``tools/README.rst``). The proof starts every register without reset at 0 in both blocks; an arbitrary
start that both blocks share is not covered.

Recorded runs
-------------

``make signoff`` ran on a clean checkout of 8e18a72 with an empty build folder (run r25). It rebuilt the 1.0
layout with the DEF of release-r23 (SHA-1 5e5f4954c4e4), ECO 1's with the DEF of eco1-t10 (5646c09cbba1)
and the grade's with the DEF of g1-r1 (36f146abb5e9), the same as the working builds. The whole sign-off
of each with ``--record`` ended in ``SIGNOFF PASS``: signoff-r25 (1.0, 27 passed) and signoff-eco1-r25 (1.1,
28 passed) left their rows of ``runs/signoff.csv`` unchanged, and signoff-1g wrote the grade's 21 figures under
``mre_slice_1g``. Each layout's six own checks passed. The lock is compared only where the checkout sits
beside the locked files, so those runs list it as not applicable; the release runs below compared it.
The grade's sign-off read:

.. code-block:: text

   PASS  frozen       4 of 4 items passed, 124 s
   PASS  slack        36 of 36 items passed, 125 s
   PASS  bench        16 of 16 items passed, 306 s
   PASS  ir           2 of 2 items passed, 609 s
   PASS  drc          3 of 3 items passed, 748 s
   PASS  mutants      2 of 2 items passed, 756 s
   PASS  goals        5 of 5 items passed, 0 s
   figures: bench_egress_gbps=512 ... bench_ingress_gbps=512 bench_lone_cell_latency_cycles=16 ...
     synth_cells=34446 die_area_um2=43635 ... cell_area_um2=7468.4 ... power_mw=97.12 period_ns=1
     setup_slack_ns=0.040287 hold_slack_ns=0.013807
   SIGNOFF PASS mre_slice_1g: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

with these items among them:

.. code-block:: text

   setup/func/SS_aged   0.040287 ns (at least 0), ing1_valid to g_ingress[1].ingress.beat_data[134]$_DFFE_PP_/D
   hold/func/SS_aged    0.033751 ns (at least 0), ...g_queue[23].head_reg[35]$_DFFE_PP_/QN to ...g_queue[17].head_reg[35]$_DFFE_PP_/SI
   hold/func/FF         0.013807 ns (at least 0), ...g_queue[20].head_reg[16]$_DFFE_PP_/QN to ...g_queue[3].head_reg[20]$_DFFE_PP_/SI
   setup/shift/SS_aged  5.4527 ns (at least 0), apb_psel to apb_bridge.request_write_data[14]$_DFFE_PP_/D
   slew/func/SS_aged    0 pins over; worst _44751_/B1 0.08184 ns (at most 0.09)
   drop/VSS             1.2801 % (at most 2), 8.96 mV at control_core.queue_manager.g_descriptor[1].u_descriptor.u_macro
   frozen ports, pins, pin_order, outline: 0 changes
   die_area_um2         43635 (at least 43635), 43635 (at most 43636)
   mutants all          30 of 30 caught; control 19 of 20 caught, survivor 95 as in 1.0 and 1.1

The release runs followed on the working build, whose layouts are the same files:

.. code-block:: text

   signoff run signoff/mre_slice_1g.toml --release
   PASS  lock         3 of 3 items passed, 0 s
   PASS  drc          3 of 3 items passed, 762 s
   PASS  mutants      2 of 2 items passed, 785 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mre_slice_1g: 30 passed; not applicable: antenna, rebuilt, levels, faults

   signoff run signoff/mre_slice.toml --release
   SIGNOFF PASS mre_slice: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults

   signoff run signoff/mre_slice_eco1.toml --release
   SIGNOFF PASS mre_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

These are release-1g, release-r25 and release-eco1-r25, each with nothing open.

What went unchecked
-------------------

- DRC is judged on the 94 windows of 468 that the sign-off command samples, and the markers of 13 rules
  that stock blocks break too are not judged.
- The grade's figures through the SRAM macros rest on their typical-only views and on the scaled macro
  powers of the specification, and are estimates.
- Trial g1-t2 was judged at global route and not routed. The placement settings of the 900 MHz grade
  were not varied further for the grade.
- The scripted ECO stage was not run, since the routed grade had no violation.

Weaknesses
----------

- Standby at ``SS_aged`` is 18.28% of full load on the grade and 17.85% on 1.1, over 15% on both, from LVT
  leakage at 100 C. No layout with RVT on cells of large slack was tried.
- The global route of the grade ends with 17 gcell edges one track over the router's reserve (the
  placement stage with 7), at the read buses' channels, where 1.0 ends with 3 and its placement stage with
  none. Each edge has real tracks free and detailed routing ends clean.
- The input group's margin (+45.9 ps on the own report, +40.3 ps in the sign-off) is cut by the hold buffers
  that repair puts on the multiplexer output that the beat data's enable shares with the port data.
- Setup at ``SS_aged`` is +40.3 ps in the grade against +112.1 ps in 1.0; the grade keeps about 4% of its
  period at the slow corner.

