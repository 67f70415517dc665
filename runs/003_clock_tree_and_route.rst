Clock tree, routing and the first final layout
==============================================

The placed design of place-14 was taken through the clock tree, global and detailed routing, fill and the
GDS merge. Skew and insertion are late arrivals at ``SS_aged`` with the 5% derate over every register and
macro clock pin; the clock gates are left out of that figure.

Macro clock pins
----------------

In cts1 the macro clock pins were cut before the tree and wired straight onto tree nets afterwards. Each
pin loads 25 fF, so the clock transition reached 428 ps and insertion 402 ps. From cts6 on, each macro
clock pin has its own BUFx12f beside it, fed from the tree net that brings the pin about 20 ps ahead of its
nearby registers (inside the skew limit, since every macro input needs 55 ps of hold). A small tap buffer
in front of each BUFx12f (cts10) brought the transition to 50.0 ps.

scan_en
-------

The functional constraints hold ``scan_en`` at 0, so the flow never repaired the ``scan_en`` buffer tree,
and sign-off's electrical check failed final2 with 204 pins over 90 ps on it. The repair hooks now lift
that case analysis while they run and set it back afterwards (final3).

Long single wires
-----------------

Sign-off's extraction read two long data wires 4 to 5 ps over the 90 ps limit in final3. A 35% slew margin
at global route and a swap of the drivers close to the limit to their SLVT twins after routing (same
footprint, so the routes stay) cleared them in final10.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - setup SS_aged
     - hold SS_aged / FF
     - skew
     - insertion
     - clock slew
     - GR overflow
     - router markers
     - cells
   * - cts1
     - macro clock pins on tree nets
     - +76.7
     - +19.2 / +9.1
     - 243
     - 402
     - 428
     -
     -
     -
   * - cts10
     - own buffer and tap buffer for each macro pin
     - +79.4
     - +18.9 / +10.0
     - 57.3
     - 297.7
     - 50.0
     -
     -
     -
   * - final2
     - wide gates at the root, 15 ps hold margin
     - +59.4
     - +31.6 / +11.1
     - 41.8
     - 300.6
     - 43.0
     - 54
     - 4
     - 59,947
   * - final10
     - slew margin, SLVT swap after routing
     - +82.5
     - +17.5 / +3.0
     - 39.6
     - 297.8
     - 43.8
     - 46
     - 4
     - 61,010

Times are in ps, slack from the flow's extraction. On final10, sign-off's slack (setup +88.9 ps, hold
+6.0 ps), electrical, clocks, routing and placement checks pass; its KLayout DRC passed on the 98 of 486
windows that it samples.

Open after this run: detailed routing was started with 46 tracks of global-route overflow, against the
rule of starting at zero; the router left 4 M4 spacing markers where macros abut back to back (x = 78.624,
88.776, 132.138 and 175.5 um); the flow's drop estimate reads 13.6 mV on VDD and 13.8 mV on VSS, about
2.2% at 0.63 V; utilization is 50% against 52%; 16,000 cells are added at placement and 6,100 hold buffers
after the tree, so the layout holds 61,010 cells against 34,422 synthesized.
