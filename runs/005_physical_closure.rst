Physical closure: macro spacing, outline, grid and cell count
=============================================================

The first final layout (final10) left four router markers where macros abut, 50.0% utilization against
52%, a drop estimate of 2.2% from the flow's stock report, and 61,010 cells for a 34,422-cell netlist.
Runs r1 to r10 took the whole chain from the floorplan to the final layout; r9 was chosen and rebuilt
with ``make groute final``.

Macro spacing
-------------

The fakeram LEFs block M4 over the whole macro, and the 16.72 um width is no multiple of the 0.054 um
site, so macros placed back to back stood 0.020 um apart, below the 0.072 um that the M4 spacing table
asks between wide shapes. The macros now keep 0.072 um (rounded up to the site). That shifted the
register files by one site, and the router then reached the west-facing pins of the R0 one only by
touching its VDD pin 0.024 um away on the same track (82 markers in r1); that macro now stands on an odd
site multiple, where an M3 track lies just outside its pin edge. Every detailed route since r2 ended
with no marker. ``check_floorplan`` gained the item ``macro_spacing``, which fails on its bad case.

Cell count
----------

.. list-table::
   :header-rows: 1

   * - cells
     - final10
     - r9
   * - synthesized logic
     - 26,565
     - 26,547
   * - synthesized buffers and inverters
     - 7,237
     - 7,857
   * - buffers added at placement
     - 17,019
     - 9,939
   * - later slew and setup repair
     - 2,235
     - 3,947
   * - hold buffers
     - 6,093
     - 3,040
   * - port buffers
     - 706
     - 1,131
   * - ties and clock tree
     - 1,141
     - 1,061
   * - total
     - 60,996
     - 53,522

Timing-driven global placement kept 15,719 rebuffering cells bought on its rough placement while the
placed slack was +100 ps; the placer now only weights nets, and the slew repair after it adds the
9,939 buffers that the long 256-bit buses need for 90 ps. A slew margin of 35% at global route buffered
about 7,000 short nets that never near the limit; 25% (22.5 ps, more than the 20 ps that extraction
was seen to add on long single wires) buffers 3,332. 703 hold-buffer chains sat on paths from the scan
enables, which both modes hold constant, so those paths are cut during repair only; 3,481 sat on scan
inputs, and the chains are now ordered by clock leaf after the tree (4,540 hops between leaves become
861).

Outline and drop
----------------

The outline was sized from the routed area, as the specification derives: core 253.152 x 168.75 um.
r3 tried 251.532 x 167.67 um (52.4%) and overflowed more. The stock drop report feeds each net at one
bump of a 140 um array, which no parent provides; the flow's report now feeds every M9 node, as the
sign-off does. An M5 pair at each side edge removed the worst point at the east edge; the extra channel
straps are cut back to 8 um below the row, since across the whole core they took read-bus tracks.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow
     - setup
     - hold SS / FF
     - skew
     - insertion
     - IR VDD / VSS
     - markers
     - cells
     - util
   * - final10
     - previous layout, core 262 x 175
     - 29
     - +59.4
     - +31.6 / +11.1
     - 41.8
     - 300.6
     - 1.23 / -
     - 4
     - 60,996
     - 50.0
   * - r2
     - macro gaps, new core, 25% slew margin
     - 52
     - +56.9
     - +31.3 / +8.1
     - 45.4
     - 305.7
     - 0.91 / 1.01
     - 0
     - 53,513
     - 51.3
   * - r4
     - port buffers back, no straps in bank channels
     - 95
     - +109.7
     - +27.4 / +5.8
     - 62.3
     - 323.4
     - 2.36 / 1.93
     - 0
     - 51,827
     - 52.7
   * - r8
     - channel straps to 8 um below the row
     - 84
     - +120.6
     - +26.3 / +9.2
     - 64.3
     - 329.8
     - 0.90 / 1.30
     - 0
     - 52,938
     - 51.2
   * - r9
     - global-route reserves 0.20 (M2, M3) and 0.10 (M4 to M7)
     - 3
     - +97.0
     - +26.4 / +8.5
     - 58.8
     - 339.8
     - 0.92 / 1.25
     - 0
     - 53,522
     - 51.3

Times in ps from the flow's report on extracted wires; drop in percent at ``SS_aged`` with the
specification's macro powers and default activity, fed at every M9 pin (an estimate: the workload's
activity is not in it). Rejected: repair buffers joining their guide (r5, 123 tracks), read registers
beside the read pins (r6, 1,173 tracks and -94 ps), 9.94 um bank channels (r10, 52.4 ps clock slew).
Sign-off's slack (setup +106.9 ps, hold +26.0 ps at ``SS_aged`` and +7.9 ps at FF), electrical,
clocks, routing, placement, grid and drc pass on r9.

Open: 3 tracks of overflow remain, and only after the reserves were lowered, a change of the routing
model and not of the layout; the router's log shows free tracks on every overflowed edge, and detailed
routing ends with no marker, but zero overflow (DR-8) is not reached. Insertion is 339.8 ps at the
clock pin of ``tree_table.g_ram[3]``, whose buffer hangs on a gated-subtree root 43.8 um away, 10 ps
from the limit. Hold at FF is +7.9 ps.
