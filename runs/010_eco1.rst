ECO 1: table index auto-increment, release 1.1
===============================================

Release 1.1 adds ``CTRL.TBL_AUTO_INC``: with the bit at 1, a ``TBL_DATA`` access that ends without an
error steps ``TBL_INDEX``, so that software loads the 2,048 table entries with one index write and
2,048 data writes. The change came after release 1.0, so it was made as a functional ECO on the routed
1.0 database. The released RTL, bench, constraints and flow are unchanged and ``make`` still rebuilds
the 1.0 layout of release-r23 byte for byte (run r24 below). The RTL and bench changes are patches in
``eco/`` that ``make eco1_sources`` applies to a copy in ``build/eco1``.

The 1.0 layout holds no spare cells, so this is an all-layer ECO that keeps the 1.0 placement: new cells
go into sites that fill held, and every layer may change around them. No 1.0 cell moved, was resized or
was removed.

The logic
---------

The new logic was written out by hand in ``flow/eco1.tcl`` from the RTL patch, on the inverted outputs
of the 1.0 registers (the scan flip-flops have QN only), and is proved against the patched RTL by the
sign-off's ``equiv`` and ``rtl`` checks. It has one register and 53 gates:

.. list-table::
   :header-rows: 1

   * - part
     - cells
   * - ``registers.table_auto_increment``, a scan flip-flop behind the register block's clock gate,
       on scan chain 6 after ``registers.ingress_enable``
     - 1
   * - ``CTRL`` decode in the decode state, from the address, state and reject registers, with the 1.0
       gate that joins ``address[0]`` and ``address[1]``
     - 4
   * - write of bit 1 and its next state, cleared by the core reset
     - 5
   * - read of bit 1, joined to ``acknowledge_read_data[1]``'s 1.0 next state
     - 3
   * - end of a table access with the bit set (``state`` in the table state, the tree table's access in
       its done state, no core reset)
     - 5
   * - ``TBL_INDEX`` + 1 (carry gates and the sum of each bit)
     - 24
   * - index select: the sum when the access ends, else the 1.0 next index
     - 11

The 1.0 next-state logic of ``table_index`` and ``acknowledge_read_data[1]`` stays and feeds the new
gates, so no 1.0 gate becomes dead. The plan counted these 54 cells and 102 nets: the 54 new nets and
the 48 1.0 nets whose pins change (the outputs of the registers that the logic reads, the old next
states, the scan chain's link and the clock leaf). The goals in ``signoff/mre_slice_eco1.toml`` were set
from it before the recorded run: no cell moved or removed, at most 60 cells (the 54 and 6 repair
buffers) and at most 120 nets. The trial layouts below showed that 6 buffers were too few, and the
cell goal was raised to 66 before the recorded run, with that reason in its comment.

The stage
---------

``make eco1`` copies the routed 1.0 database (``6_final.odb``) into a variant of the stock flow's work
folder and runs ``flow/eco1.tcl`` on it:

1. find the registers by name and the nets on their pins, and the one 1.0 gate that is reused;
2. add the cells and connect them, move the D pins of ``table_index`` and ``acknowledge_read_data[1]``
   to the new select gates and the scan input of ``registers.acknowledge_error`` to the new register;
3. take out the fill, lock every 1.0 cell, start each new cell at the mean place of the cells that it
   connects to (clock, scan enable and reset nets left out) and legalize it into free sites;
4. repair timing on estimated wires with every 1.0 cell and every untouched net held by dont_touch;
5. route the changed nets globally and in detail with the router's incremental step, which stops the
   stage on an overflow or a violation, then repair slew and load on the extracted wires of the touched
   nets with an 8% margin, and route again;
6. fill the rows again and write the database, whose report, DEF and GDS come from the stock flow's
   finishing steps.

The stage takes about a minute.

Trial layouts
-------------

Ten trial layouts were made on a scratch build before the recorded run.

.. list-table::
   :header-rows: 1

   * - trial
     - what happened
     - what followed
   * - t1, t2
     - the router refused unplaced cells; legalization found no room, since fill was locked with the
       1.0 cells
     - cells start at their mean place, and fill goes before the lock
   * - t3
     - routed clean; the sign-off's netlist reader stopped at gates and nets of the same name
     - gates are named ``eco1_gate_*``
   * - t4
     - repair sized a new gate to AOI22xp33, a cell that the flow does not use
     - the stage reads the flow's list of unused cells
   * - t6
     - 54 cells, 110 nets rerouted, 0 moved; equivalence, frozen, routing and DRC passed; the
       sign-off's electrical check failed on 40 pins of six 1.0 nets, worst 125.4 ps on
       ``address[1]``, whose registers stand at the far end of the block
     - repair may buffer the touched nets; the decode takes the 1.0 gate beside the block
   * - t7, t8, t9
     - repair with a 25%, 10% and 0% slew margin on estimated wires added 24, 14 and 9 buffers
     - slew is repaired on extracted wires instead
   * - t10
     - 9 buffers from the repair on extracted wires; the sign-off's electrical, slack and parasitics
       checks passed, worst slew 81.3 ps; 63 cells added, 115 nets rerouted
     - the recorded run

Recorded runs
-------------

.. list-table::
   :header-rows: 1

   * - run
     - what it is
   * - r24
     - ``make final`` from a clean checkout with the ECO in the tree: the 1.0 layout, byte for byte the DEF
       of release-r23 (SHA-1 5e5f4954 of ``mre_slice_final.def``)
   * - eco1-t10
     - ``make eco1`` on r24, the layout of release 1.1; every later build of the stage, the clean
       checkout's included, gave the same DEF (SHA-1 5646c09c of ``mre_slice_eco1.def``)
   * - signoff-r24
     - the whole sign-off of ``mre_slice`` with ``--record`` in ``make signoff`` from a clean checkout of
       307e538: SIGNOFF PASS, and ``runs/signoff.csv`` unchanged
   * - signoff-eco1
     - the whole sign-off of ``mre_slice_eco1`` with ``--record`` on eco1-t10: SIGNOFF PASS, its figures
       in ``runs/signoff.csv`` under ``mre_slice_eco1``. It ran in the working build (29 checks passed,
       the lock check with them) and again in ``make signoff`` from the clean checkout of 307e538 (28
       passed; the lock is not at hand there), which wrote the same 21 figures; the own checks of the
       ECO's layout passed in both
   * - release-r24
     - ``signoff run signoff/mre_slice.toml --release`` on r24 after the ECO's figures were recorded:
       SIGNOFF PASS, 29 checks passed, its record check equal to release-r23's figures
   * - release-eco1
     - ``signoff run signoff/mre_slice_eco1.toml --release`` on eco1-t10: SIGNOFF PASS, 30 checks
       passed, nothing open

Frozen check and goals
----------------------

From signoff-eco1, against the routed 1.0 database (``build/flow/mre_slice_final.def``):

.. list-table::
   :header-rows: 1

   * - figure
     - value
     - goal
   * - ports, pins, pin order, outline, placement
     - 0 changes each
     - kept
   * - cells moved
     - 0
     - 0
   * - cells removed
     - 0
     - 0
   * - cells resized
     - 0
     - -
   * - cells added
     - 63 (54 of the logic, 9 repair buffers)
     - at most 66
   * - nets rerouted
     - 115
     - at most 120

Timing before and after
-----------------------

Overall, from the sign-off of each layout (``func``; ``shift`` has over 5.4 ns of setup slack in both):

.. list-table::
   :header-rows: 1

   * - check
     - r23 / r24 (1.0)
     - eco1-t10 (1.1)
     - worst path in both
   * - setup at ``SS_aged``
     - +112.1 ps
     - +114.3 ps
     - ``ing1_valid`` to ``g_ingress[1].ingress.beat_data[113]``
   * - setup at TT, FF
     - +269.1, +331.8 ps
     - +269.0, +332.6 ps
     - ``ing1_valid`` to the ingress beat registers
   * - hold at ``SS_aged``, TT, FF
     - +35.1, +20.2, +12.6 ps
     - +35.1, +20.2, +12.6 ps
     - ``control_core.free_map.map[221]`` to ``map[243]`` (scan input)
   * - output hold at FF
     - +42.9 ps
     - +42.0 ps
     - ``g_egress[0].egress.port_data[183]`` to ``scan_out[1]``
   * - worst data transition at ``SS_aged``
     - 81.3 ps
     - 81.3 ps
     - ``hold114250/A``, limit 90 ps
   * - IR drop (VSS)
     - 1.18%
     - 1.18%
     - limit 2%
   * - wire length
     - 691,633 um
     - 692,247 um
     -
   * - synthesized cells
     - 34,397
     - 34,419
     -

Through the touched logic, from ``make eco1_touched_paths`` (OpenROAD's extraction of each layout, so
the overall figures differ by a few ps from the sign-off's). The touched endpoints are the 38 D and SI
pins of the flip-flops on the ECO's nets; 36 of them exist in 1.0.

.. list-table::
   :header-rows: 1

   * - worst path
     - 1.0 (r24)
     - 1.1 (eco1-t10)
   * - setup at the touched endpoints, ``SS_aged``
     - +379.4 ps, ``table_index[0]`` to ``acknowledge_read_data[1]``
     - +343.6 ps, the same path through the new read select
   * - setup through the ECO's cells, ``SS_aged``
     - -
     - +321.7 ps, ``state[1]`` through a repair buffer to ``acknowledge_read_data[16]``
   * - hold at the touched endpoints, ``SS_aged``
     - +45.8 ps, ``table_index[3]`` to ``table_index[1]`` (scan)
     - +46.7 ps, ``ingress_enable`` to ``table_auto_increment`` (scan)
   * - hold at the touched endpoints, FF
     - +16.6 ps, the same path as above
     - +17.0 ps, the same path as above
   * - hold through the ECO's cells, FF
     - -
     - +30.3 ps, ``table_auto_increment`` to ``acknowledge_error`` (scan)
   * - setup and hold overall, ``SS_aged``
     - +115.8 ps, +34.8 ps
     - +117.0 ps, +34.8 ps
   * - hold overall, FF
     - +12.2 ps
     - +12.2 ps

The new logic has over 300 ps of setup slack at ``SS_aged`` and does not come near the worst paths of
the block, which stay the ingress input paths and the free map's scan links.

Function and own checks
-----------------------

signoff-eco1 proved the ECO's routed netlist equal to the patched RTL's synthesis and to the patched RTL
(7,156 register next states, 558 outputs), ran the patched bench's 12 runs on the RTL and on the
synthesized and final netlists (all pass), and measured 98.2% line and branch coverage and 30 of 30
mutants with 19 of 20 control mutants caught (control mutant 95, the always-open register clock-gate
enable, survives as in 1.0 and is caught by ``make own_gating_idle``).

The own checks on the ECO's layout (``make eco1_own_checks``) pass: every scan chain shifts, with chain 6
at 472 flip-flops (471 in 1.0) and 7,154 scan flip-flops in all; no X after reset; clock skew 46.8 ps and
insertion 275.8 ps at ``SS_aged``, clock transition 45.1 ps; 7,091 of 7,154 flip-flops (99.12%) behind
clock gates, the new one included; standby power and SLVT share as listed in the README; outline
unchanged.

Release run
-----------

release-eco1, ``signoff run signoff/mre_slice_eco1.toml --release`` on eco1-t10 with the ECO's figures
recorded, ended as follows (excerpt of its summary, with the lines of the checks named above)::

    PASS  lock         2 of 2 items passed, 0 s
    PASS  frozen       5 of 5 items passed, 70 s
    PASS  equiv        6 of 6 items passed, 109 s
    PASS  bench        16 of 16 items passed, 113 s
    PASS  lvs          7 of 7 items passed, 136 s
    PASS  electrical   13 of 13 items passed, 174 s
    PASS  slack        36 of 36 items passed, 174 s
    PASS  coverage     3 of 3 items passed, 264 s
    PASS  routing      6 of 6 items passed, 302 s
    PASS  rtl          6 of 6 items passed, 313 s
    PASS  ir           2 of 2 items passed, 494 s
    PASS  gatesim      24 of 24 items passed, 505 s
    PASS  drc          3 of 3 items passed, 639 s
    PASS  mutants      2 of 2 items passed, 654 s
    PASS  goals        8 of 8 items passed, 0 s
    PASS  record       23 of 23 items passed, 0 s
    SIGNOFF PASS mre_slice_eco1: 30 passed; not applicable: antenna, rebuilt, levels, faults

Its goals read ``cells_moved 0 (at most 0)``, ``cells_removed 0 (at most 0)``, ``cells_added 63 (at most
66)`` and ``nets_rerouted 115 (at most 120)``, and its DRC ran 258 rules on 94 of the die's 468 windows
with no judged marker (72,696 markers in 13 rules that stock blocks break too are not judged).

What a metal-only ECO would have needed
----------------------------------------

A metal-only ECO changes only the wiring layers and keeps every base layer (wells, diffusion, gates,
contacts and M1 inside the cells) of the 1.0 masks. This change could not be made that way, because
the 1.0 layout holds no spare cells: every new gate and the new register need base layers. To make it
metal-only, release 1.0 would have needed:

- spare cells placed with the logic before routing and kept through it: near the register block at
  least one scan flip-flop with its clock pin on a leaf of the register block's gated clock, and some
  tens of small gates (NAND2, NOR2, AOI22, XOR2, inverters and buffers), with their inputs tied through
  tie cells so that they neither float nor toggle; the index adder alone took 24 gates here;
- spare cells spread across the block too, or metal-programmable gate-array fill in place of part of
  the plain fill, for changes elsewhere and for repair buffers (this ECO needed 9);
- a scan plan that takes a spare flip-flop into a chain by rewiring only its scan input and the next
  flop's, as here;
- a sign-off configuration whose ``[frozen]`` table also keeps the base layers and the placement of
  the spares, so that the frozen check shows that only metal changed.

On ASAP7 the cells' pins are on M1, so a metal-only change still rewires M1 stubs at the spares' pins,
and routing uses M2 and above.

What went unchecked
-------------------

- DRC is judged on the windows that the sign-off command samples; the record does not show that a
  sampled window covers the ECO's cells. The router's own check found no violation on the changed nets.
- The touched-path report and the own checks read OpenROAD's extraction, not the sign-off's; the
  sign-off's slack check judged the whole layout.

Weaknesses
----------

- In a draw of mutants of the register block alone, run on the patched bench outside the sign-off,
  control mutant 25 (the table state term of the step condition held at 1) survives. It is taken to be equivalent, since the step also needs the tree table's
  access to end, which happens only in the table state, but no proof was run. It was proved equal later, by
  ``make mutant25_proof`` (``runs/011_grade1g.rst``, Control mutant 25).
- A refusal on the core side (``apb_pslverr`` from a core reset) cannot be seen to leave the index,
  because the core reset also clears ``TBL_AUTO_INC``; the bench checks the index and the bit after the
  reset instead.
- A ``TBL_DATA`` write in flight at a core reset may end with ``apb_pslverr`` and still write the
  entry; the interface allows it and the bench accepts it.
- The repair step's incremental global route reads the 1.0 wiring as 4 gcell edges over the reserve by
  4 tracks, where the 1.0 route stage recorded 3 edges one track over; an empty incremental session on
  the 1.0 database did not print it, and the difference was not traced. All such edges have free
  tracks, and detailed routing ended with no violation.
- The cell goal was raised from 60 to 66 after trial layouts and before the recorded run (see above).
