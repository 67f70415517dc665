First whole sign-off
====================

The whole sign-off ran on the layout of the closure round's first outline (die 255.312 x 170.91 um) with the
bench of that time, ``signoff run`` with every check, 6 cores, 31 minutes. The layout is not the final one;
the run decided what the last round had to mend.

.. code-block:: text

   PASS  placement    4 of 4      PASS  lvs          7 of 7      PASS  slack       36 of 36
   PASS  size         2 of 2      PASS  equiv        6 of 6      PASS  rtl          6 of 6
   PASS  structure    6 of 6      PASS  coverage     3 of 3      PASS  bench       15 of 15
   PASS  grid         7 of 7      PASS  macros      15 of 15     PASS  routing      6 of 6
   PASS  drc          3 of 3      PASS  mutants      2 of 2      PASS  clocks      16 of 16
   FAIL  crossings    1 of 2      82 crossings with no [[crossing]] entry
   FAIL  electrical  12 of 13     327 ports meet logic with no buffer or pad between
   FAIL  gatesim                  every run on both netlists: "apb access to 0x000 got no pready"
   ERROR power, ir                the workload fails on the final netlist (same cause)
   ERROR record                   runs/signoff.csv has no row yet

Setup slack was +89.2 ps and hold slack +7.8 ps over both modes and all corners. DRC ran on 94 of the
die's 468 windows, as the command samples it.

Diagnosis and fixes
-------------------

- Crossings: the APB handshake had no entries. The request, acknowledge and core-ready flags are listed
  as synchronizers, and the address, data and response words as qualified by them. A second run then
  failed only on the scan chain: chain 0 ended on ``apb_bridge.alive_synchronizer.first_stage``, whose
  output then also fed ``scan_out[0]``. The stitching now keeps first stages off the chain ends.
- Port buffers: the closure trial of this layout had dropped the port buffers to save cells. The
  sign-off asks for a buffer at each port that switches, so they are back.
- Gate-level simulation: every APB access of the bench went unanswered on both netlists, while the RTL
  passed. The signal ``select`` of the APB bridge never rose, and its input, a continuous assignment of
  ``apb_psel & apb_presetn`` in the flattened netlist, read 0 with both inputs at 1. The bench's tests had
  just become class methods, which write the design's inputs, and the simulator does not re-evaluate
  continuous assignments after a write from a class method (reproduced in ten lines: after ``a = 1;
  b = 1`` in a method, ``assign y = a & b`` stays 0). The RTL passed only because its input registers read
  the ports directly. The bench now drives every input from module processes.
