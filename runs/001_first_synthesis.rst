First synthesis and the stamp width
===================================

The whole RTL was synthesized at the aged slow corner (``SS_aged``) with LVT first and SLVT allowed,
with the functional constraints. The count sets the stamp width (DR-13).

.. list-table::
   :header-rows: 1

   * - run
     - stamp width
     - cells
     - logic cells
     - flip-flops
     - cell area (um2)
     - SLVT
     - worst slack (synthesis estimate)
   * - synth-16
     - 16
     - 33,363
     - 33,345
     - 6,967
     - 4,725
     - 3.4%
     - met
   * - synth-18
     - 18
     - 34,422
     - 34,404
     - 7,149
     - 4,872
     - 3.9%
     - +43.6 ps

Two stamp bits cost 1,059 cells, about 530 a bit. The count is 28% below the planned 48,000 cells, and
the widest accepted stamp (18 bits) brings it nearest, so W = 18. The planned size is corrected to the
measured 34,422 cells of synth-18; no logic was added for size. The flip-flop count is 7,149 against the
9,500 that the plan estimated, because the channel registers and heads were the only large register
groups and the counters stayed at 32 bits.

The worst paths of synth-18 are the 32-bit event counters in the register block, which synthesis builds
as small ripple adders where the clock leaves room, and the scheduler's read slot (+75 ps). The estimate
of a 24 ps miss from ``apb_presetn`` to the first stages of the synchronizers comes from the estimate's
single required time per pin; those pins also end the bounded APB crossing, and the path has about
5.6 ns of slack in static timing.

The synthesized netlist is proved equal to the RTL by the equivalence check (exit 0).
