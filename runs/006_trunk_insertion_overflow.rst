Trunk layers, macro clock taps and the last overflow
====================================================

Run r9 left seven trunk clock nets below M6 (the own clock report), the worst insertion at 339.8 ps,
3 tracks of global-route overflow with lowered reserves, and +7.9 ps of hold at FF in sign-off.

Trunk clock nets
----------------

The global router kept the trunk nets on M6 and M7, but the detailed router takes route guides only as
a cost and has no layer range for clock nets, so it ran wire through the M1 to M5 pin-access guides
(4.84 um of M5 on ``clknet_1_0__f_clk``, and 1.0 to 1.9 um of M2 to M4 between clock cells 1 to 4 um
apart). Setting the clock layer range again before detailed routing left all seven, and removing the
non-default rule left six. The router's per-net layer setting on the 235 trunk nets, applied before
both routers, leaves none.

Macro clock taps
----------------

``tree_table.g_ram[3]`` hung on a subtree root 43.8 um away (345 ps at placement), because the gate
output that fed the other table macros was 62 um away, past the 60 um reach, and the choice ignored the
feed wire and the tap of ``g_ram[2]`` 9 um away. Taps are now measured from an existing tap within 30 um
with 0.5 ps/um of feed delay, so ``g_ram[3]`` shares ``g_ram[2]``'s tap; the worst insertion falls from
339.8 to 291.0 ps.

Overflow
--------

The pile against the top edge of each read-register guide is write-bus repeaters and write-selection
gates (405 buffers and 104 gates in channel 1, 66 to 72% of the rows), which serve the lower write pins
but stop at the guide's edge, where the read nets cross down into it. A 4 um soft blockage (r11) only
moved the pile up; a 40% band kept through legalization (r12) acted as closed and raised the overflow
to 6. Spreading the cells of the 5 um above each guide over 16 um before legalization (r13) ends the
global-route stage with no overflow at the reserves of r9.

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
     - trunk nets below M6
     - cells
     - util
   * - r9
     - base
     - 3
     - +97.0
     - +26.4 / +8.5
     - 58.8
     - 339.8
     - 7
     - 53,522
     - 51.3
   * - r11
     - trunk layers, shared taps, 4 um blockage, APB hold aim
     - 3
     - +109.1
     - +32.7 / +12.8
     - 54.7
     - 305.3
     - 0
     - 53,908
     - 51.36
   * - r12
     - 16 um band at 40% (rejected)
     - 6
     - +75.5
     - +26.8 / +7.2
     - 52.0
     - 297.6
     - 0
     - 54,030
     - 51.36
   * - r13
     - spread above the guides (chosen)
     - 0
     - +119.6
     - +27.7 / +6.4
     - 50.9
     - 291.0
     - 0
     - 53,936
     - 51.36
   * - r14
     - hold aim on clk too (rejected)
     - 0
     - +115.2
     - +41.7 / +14.3
     - 48.0
     - 289.0
     - 0
     - 59,747
     - 52.37
   * - r15
     - hold aim on the chain heads (rejected)
     - 1
     - +121.1
     - +26.0 / +13.8
     - 49.4
     - 289.8
     - 0
     - 53,943
     - 51.36

Times in ps from the flow's report on extracted wires, overflow at the end of the global-route stage.
On r13, sign-off's slack (setup +120.6 ps, hold +28.8 ps at ``SS_aged`` and +6.3 ps at FF), electrical,
clocks and routing pass, and the own clock report passes at every corner.

The congestion map of the floorplan flow's global route of r13 (``make picture``,
``flow/congestion_map.py``, from the router's congestion report) shows the one remaining cell over
capacity:

.. image:: ../doc/congestion.png
   :width: 480

Open: the floorplan flow's own global route, before the clock tree, still reads 1 track (channel 2, over
the macro edge), so the margin is thin (r15 read 1 after a few more hold buffers). The worst FF hold,
+6.3 ps at ``scan_in[2]`` into the head of chain 2, scatters between 6 and 13 ps from run to run; both
fixes that lifted it cost too much (5,811 hold buffers, or an overflowed track).
