mre_slice integration
=====================

The fabric element holds 24 identical replication slices, and each slice owns eight of the 192
fabric links. A slice is one flat hard block with its ingress ports on the west edge, facing the
adjacent input stage, and its egress buses and credit inputs on the east edge, facing the transmit
queues across the die. APB, clocks, resets and scan enter on the south edge. The ports, registers
and the outcome of each reset are specified in the interface document.

Clocks
------

.. list-table::
   :header-rows: 1

   * - clock
     - ``func``
     - ``shift``
     - relation
   * - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - core clock
   * - ``apb_pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - asynchronous to ``clk``

Clock uncertainty is 35 ps for setup and 8 ps for hold on both clocks in both modes. The two clocks
meet only at the APB crossing, a request and acknowledge handshake through two-flip-flop
synchronizers, so the parent needs no phase relation between them. The bridge relies on ``apb_pclk``
at no more than half the ``clk`` frequency in ``func``, and the parent must not run it faster. Both
clocks must run through every reset. ``apb_pclk`` may stop while no access is in flight and neither
reset is asserted. The slice makes no divided or generated clock at its boundary. Its four-cycle
bank phase is internal, and the ingress sources follow ``ingN_ready`` without knowing it.

The slice's clock tree must meet 80 ps of skew and 350 ps of insertion delay at ``SS_aged``, counted
from the ``clk`` pin. The project's clock report on the layout of run r23 measured 46.8 ps and
275.8 ps, with a worst clock transition of 45.1 ps. Port budgets count from the mean clock arrival at
the port registers. The Liberty view carries the tree's insertion delay as the clock pins' minimum and
maximum clock-tree arcs, and the parent balances its own clock to the slice's registers with them.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - at power-up
     - alone, after power-up
     - driven from
   * - ``rst_n``
     - ``clk``
     - low at four rising edges of ``clk`` or more
     - low at one rising edge of ``clk`` or more
     - a register in ``clk`` in the parent
   * - ``apb_presetn``
     - ``apb_pclk``
     - low at two rising edges of ``apb_pclk`` or more
     - low at two rising edges of ``apb_pclk`` or more
     - a register in ``apb_pclk`` in the parent

Both resets are active low and synchronous, with a port budget like any data input, so the parent
synchronizes its own reset into each domain before the pin. Both must be asserted at power-up, with
both clocks running, and they may be released in either order. The power-up lengths are those of the
four-state reset check, which runs the routed netlist from unknown state. Later, each reset can be
asserted alone at any time.

A core reset is stretched inside the slice, so even a one-cycle ``rst_n`` pulse holds the core in
reset for at least four cycles. The testbench run ``reset_release`` applies such pulses. The core
registers are reset first at the fourth ``clk`` edge after ``rst_n`` falls and last at the sixth edge
after it rises. A core reset alone empties the queues, clears the counters, sets every link's credits
to 0, cuts a copy in flight and leaves the ingress disabled until software sets ``CTRL.INGRESS_EN``.
The table keeps its contents. The APB slave keeps running and refuses every access that begins after
the reset begins and before its core-ready flag rises again, which is at least six ``apb_pclk``
cycles after the reset begins and three after it ends. When a core reset begins before the flag has
risen after an earlier one, the six cycles count from the earlier reset.

An APB reset alone returns the APB slave to idle and drops any request. The core, its registers, the
table and the traffic are not affected. An access that begins in the first ``apb_pclk`` cycle after
an APB reset is refused. The exact outcome of each case is given in the section Resets of the
interface document.

An ingress source that is not reset with the slice must restart at a cell boundary, because beats of
a cell begun before the reset are counted as framing drops.

Transmit queues and credits
---------------------------

Each output link has a cell credit counter of ``CREDIT_WIDTH`` = 6 bits. A link can therefore hold
at most 63 credits, and the transmit queue of each link must hold no more than 63 cells. The slice
does not detect an overflow.

A core reset sets every credit to 0, ignores ``crd_return`` while ``rst_n`` is low, and cuts any
copy in flight on an egress bus. The transmit queues must therefore be reset with the slice. Each
discards the fragment of a cut copy, and after the reset returns its full depth as credit pulses, one
cycle with ``crd_return[n]`` high for each cell of space. Every pulse in a cycle in which ``rst_n`` is
high counts, from the first such cycle on, so a transmit queue may start returning credit as soon as it
leaves reset. A transmit queue that keeps its credits through a core reset would leave its link
without credit for good, and that link's pair queues would then fill the buffer.

Pins and port budgets
---------------------

The die is 255.312 x 170.91 um, with the core 1.08 um inside each edge. Every pin lies on the die
edge. The pins of each group are spread evenly over its span, in the order given, and the LEF view
holds their exact shapes. A range a:b is listed from bit a to bit b.

.. list-table::
   :header-rows: 1

   * - edge
     - layer
     - span
     - pins
     - order
   * - west
     - M4
     - y = 85.83 to 169.83 um, beside the cell buffer row
     - 518
     - from the south, ``ing0_valid``, ``ing0_sop``, ``ing0_ready``, ``ing1_valid``, ``ing1_sop``,
       ``ing1_ready``, then ``ing0_data[b]`` and ``ing1_data[b]`` in turn for b = 0 to 255
   * - east
     - M4
     - y = 1.08 to 85.83 um, beside the south band
     - 530
     - from the south, ``egr0_data[255:0]``, ``egr0_link[0:2]``, ``egr0_sop``, ``egr0_valid``,
       ``crd_return[0:7]``, ``egr1_valid``, ``egr1_sop``, ``egr1_link[0:2]``, ``egr1_data[0:255]``
   * - south, middle
     - M5
     - x = 127.656 um
     - 1
     - ``clk``
   * - south, west of ``clk``
     - M5
     - 0.96 um pitch
     - 18
     - from ``clk`` outward, ``rst_n``, ``scan_en``, ``scan_in[15:0]``
   * - south, east of ``clk``
     - M5
     - 0.96 um pitch
     - 99
     - from ``clk`` outward, ``apb_pclk``, ``apb_presetn``, ``apb_psel``, ``apb_penable``,
       ``apb_pwrite``, ``apb_paddr[0:11]``, ``apb_pwdata[0:31]``, ``apb_prdata[0:31]``,
       ``apb_pready``, ``apb_pslverr``, ``scan_out[0:15]``

The budget of each port is split with the parent as below. The outside figure is the external delay
in the constraints, and the inside figure is what remains of the period after it and 35 ps of clock
uncertainty. The minimum external delay is 0 ps on every port.

.. list-table::
   :header-rows: 1

   * - ports
     - mode
     - clock
     - period
     - outside the slice
     - inside the slice
   * - ``ingN_valid``, ``ingN_sop``, ``ingN_data``, ``rst_n``
     - ``func``
     - ``clk``
     - 1.111 ns
     - 500 ps
     - 576 ps
   * - ``ingN_ready``
     - ``func``
     - ``clk``
     - 1.111 ns
     - 500 ps
     - 576 ps
   * - ``egrN_valid``, ``egrN_sop``, ``egrN_link``, ``egrN_data``
     - ``func``
     - ``clk``
     - 1.111 ns
     - 555 ps
     - 521 ps
   * - ``crd_return``
     - ``func``
     - ``clk``
     - 1.111 ns
     - 610 ps
     - 466 ps
   * - APB inputs and outputs, ``apb_presetn``
     - ``func``
     - ``apb_pclk``
     - 10 ns
     - 4.0 ns
     - 5.965 ns
   * - ``scan_en``, ``scan_in[15:1]``, ``scan_out[15:1]``
     - ``func``
     - ``clk``
     - 1.111 ns
     - 500 ps
     - 576 ps
   * - ``scan_in[0]``, ``scan_out[0]``
     - ``func``
     - ``apb_pclk``
     - 10 ns
     - 500 ps
     - 9.465 ns
   * - every port
     - ``shift``
     - as in ``func``
     - 10 ns
     - 4.0 ns
     - 5.965 ns

Every data port is registered next to its pin inside the slice, so the inside figure is a single
register and its pin wire. The exceptions are ``ingN_valid``, which also enables the clock gate of
its port's input registers in the same cycle, and ``apb_psel`` and ``apb_presetn``, which enable the
APB bridge's clock gate in the same ``apb_pclk`` cycle. The ingress gate is placed next to the
ingress column for this reason.

The constraints drive every input with ``BUFx4_ASAP7_75t_R`` and load every output with 5 fF. The
timing models are written without the input drivers, so the parent times its own drivers against
them. The slice's transition limits of 90 ps on data and 50 ps on clock paths hold at its input pins
too, so the parent's drivers must meet them there at ``SS_aged``.

Routing and supply
------------------

.. list-table::
   :header-rows: 1

   * - layer
     - use in the slice
     - over the slice
   * - M1, M2
     - cell pins, supply rails on every row, signal routing on M2
     - blocked
   * - M3, M4
     - signal routing, macro pins on M4 (blocked over the macros), pins of the west and east
       edges on M4
     - blocked
   * - M5
     - signal routing, supply straps across the core with extra pairs in the macro channels,
       supply straps over the macros, pins of the south edge
     - blocked
   * - M6, M7
     - signal routing, and the clock nets above the leaf buffers, which use M6 and M7 only
     - blocked
   * - M8
     - supply mesh, horizontal straps over the whole core
     - blocked
   * - M9
     - supply mesh, vertical straps over the whole core, which are the VDD and VSS pins
     - the parent's supply grid only, joined to the pins of the same net

Signals are routed on M2 to M7, and the parent routes no signal over the slice. The slice has one
supply, VDD, and its ground, VSS. The M8 straps are 1.6 um wide at a pitch of 10.8 um for each net,
so that a VDD and a VSS strap alternate every 5.4 um. The M9 straps are the pins. They are 1.6 um
wide, run the height of the core, and alternate between VDD and VSS, starting with VDD at the west.
Their pitch for each net is four M5 strap pitches. The M5 pitch is an eighth of the bank-pair pitch
of the cell buffer (2 x 16.72 + 9.9 + 0.072 = 43.412 um), rounded to the nanometre as 5.427 um,
which gives 21.708 um for each net and 10.854 um between neighbouring straps. The LEF view holds the
exact positions.

The static IR drop of the slice must stay within 2% of the supply on each rail, measured from its M9
pins, which is 14 mV at ``TT`` (0.70 V). Sign-off run signoff-r23 measured 1.18% (8.3 mV) on the
worst rail. The parent's grid drop to those pins adds to it, so the element's budget must leave the
slice its 2%. The drop analysis takes the macro powers below, which are values of the specification
and not results of the kit's models.

.. list-table::
   :header-rows: 1

   * - macro
     - count
     - power each
     - power
   * - ``fakeram_256x128``
     - 8
     - 4.0 mW
     - 32.0 mW
   * - ``fakeram_256x64``
     - 4
     - 2.5 mW
     - 10.0 mW
   * - ``fakeregfile_128x64``
     - 2
     - 2.0 mW
     - 4.0 mW
   * - all macros
     - 14
     -
     - 46.0 mW

Scan
----

.. list-table::
   :header-rows: 1

   * - mode
     - ``scan_en``
     - clocks
   * - ``func``
     - 0
     - ``clk`` 1.111 ns, ``apb_pclk`` 10 ns
   * - ``shift``
     - 1
     - both 10 ns

Scan is full scan with multiplexed flip-flops, in 16 chains from ``scan_in[k]`` to ``scan_out[k]``.
Chain 0 holds the ``apb_pclk`` domain and chains 1 to 15 the core. No chain mixes clocks. Every
clock gate takes ``scan_en`` as its test enable, so every flip-flop is clocked during shift. The
parent must hold ``scan_en`` at 0 in functional operation. The chains are stitched in layout, and the
netlist view holds the stitched order.

Kit tightening
--------------

The slice is closed on a kit tightened for ten years at 100 C, which the script
``kit/tighten_kit.py`` builds from the installed ASAP7 platform. The parent must close on the same
kit, so it runs the script on its own installation of the platform and reads the kit back with the
script's check before use.

.. code-block:: text

   python3 kit/tighten_kit.py build/kit --platform $FLOW_HOME/platforms/asap7 --jobs 4
   python3 kit/tighten_kit.py build/kit --platform $FLOW_HOME/platforms/asap7 --check-only

In this project ``make kit`` builds the kit in ``build/kit``, ``make kit_check`` reads it back, and
``make kit_check_bad`` damages a copy and expects the check to fail on it.

.. list-table::
   :header-rows: 1

   * - argument
     - meaning
   * - folder
     - the folder of the tightened kit, made if it does not exist, except by the check
   * - ``--platform``
     - the ASAP7 platform folder, by default ``$FLOW_HOME/platforms/asap7``
   * - ``--jobs``
     - the number of libraries processed at once (4 by default)
   * - ``--check-only``
     - read an existing kit back against the platform, and write nothing

.. list-table::
   :header-rows: 1

   * - input, in the platform
     - use
   * - ``lib/NLDM``, SS libraries of the parts AO, INVBUF, OA, SEQ and SIMPLE in LVT, SLVT and RVT
     - tightened into the ``SS_aged`` corner
   * - ``lib/NLDM``, ``fakeram_256x128.lib``, ``fakeram_256x64.lib``, ``fakeregfile_128x64.lib``
     - input limits added
   * - ``lib/NLDM``, TT and FF libraries of the same parts and flavours
     - listed in ``kit.mk``, not copied or changed
   * - ``lef``, the LEF of each macro
     - listed in ``kit.mk``, not copied or changed

.. list-table::
   :header-rows: 1

   * - output, in the kit folder
     - contents
   * - ``asap7sc7p5t_<part>_<flavour>_SS_aged.lib.gz``
     - the 12 tightened libraries of AO, INVBUF, OA and SIMPLE
   * - ``asap7sc7p5t_SEQ_<flavour>_SS_aged.lib``
     - the 3 tightened sequential libraries, kept uncompressed like their sources because sign-off
       mends the clock gates' arcs only in a plain file
   * - ``fakeram_256x128.lib``, ``fakeram_256x64.lib``, ``fakeregfile_128x64.lib``
     - the macros' typical views with the input limits
   * - ``kit.mk``
     - make lists of every library by corner and flavour (``KIT_SS_AGED_LIBS``, ``KIT_TT_LIBS``,
       ``KIT_FF_LIBS``, ``KIT_<corner>_<flavour>_LIBS``), ``KIT_MACRO_LIBS``, ``KIT_MACRO_LEFS``,
       ``KIT_CLOCK_LAYERS_TCL`` and ``KIT_DIR``
   * - ``clock_layers.tcl``
     - the router's layer settings for clock nets
   * - ``tightening.txt``
     - a summary of the changes, with the cells, tables, values and pins of each library and the
       start of each output's SHA-256

.. list-table::
   :header-rows: 1

   * - item
     - change
   * - library name of an SS library
     - ``asap7sc7p5t_<part>_<flavour>_SS_aged``
   * - ``cell_rise`` and ``cell_fall`` values of every SS cell
     - multiplied by 1.05 exactly, negative values at large input transitions included
   * - transition, constraint and power tables, and every other line
     - unchanged
   * - ``default_max_transition`` of every SS library
     - 90 ps
   * - ``max_transition`` of every SS cell pin but internal ones, clock pins included
     - 90 ps, replaced where the platform sets a value and added where it does not
   * - ``max_transition`` of every macro input pin and bus, ``clk`` included
     - 0.090 ns, added
   * - macro outputs, macro library defaults and macro timing tables
     - unchanged
   * - clock nets above the leaf buffers
     - routed on M6 and M7, with their wire parasitics estimated on those layers before routing,
       and signals on M2 to M7 (``clock_layers.tcl``)

The SS cell delays are raised by 5% for aging, on top of the 5% on-chip variation of the
constraints. The kit limits every standard-cell pin and every macro input to 90 ps. The 50 ps limit
on clock paths is set by the constraints, not by the kit. Nets that clock a register, a macro or a
clock gate directly are leaves and keep the signal layers. The layer range alone lets the detailed
router take the pin guides of a trunk net down to M2 to M5 for runs of up to 5 um, so the flow also
holds each trunk net to M6 and M7 by a per-net layer setting before both routers. A parent that
keeps its own clock trunks on those layers needs the same setting.

The check reads every library back against its platform source and fails unless the delays are
scaled exactly, the limits are set as above and every other line is unchanged. It also compares
``kit.mk`` and ``clock_layers.tcl`` with what the script writes, and fails on any other Liberty file in
the kit folder, because sign-off and the equivalence check take the aged libraries by pattern.

Hand-off views
--------------

``make views`` builds every view in ``build/views`` from the routed design and checks each one. Each
view is read back in the tool that a parent uses, which is the router for the abstract, KLayout for
the layout, and the static timer (OpenSTA) for the timing views.

.. list-table::
   :header-rows: 1

   * - view
     - file
     - made from
     - checked by
   * - GDS
     - ``mre_slice.gds``
     - the routed block merged with the kit's cell layouts, with the SRAM macros as empty cells
       because the kit has no layout for them, and every pin shape also on drawn metal
     - read back in KLayout, where any warning fails, with one top cell and a label for every port
       of the abstract
   * - LEF
     - ``mre_slice.lef``
     - the abstract of the routed block, with the outline, the pins and their layers, M1 to M7
       obstructed over the whole die, and the grid's M8 and M9 shapes kept, so that the parent's
       own straps reach the M9 supply pins
     - read back in the router after the technology LEF, where any warning fails; the die's size
       and one pin of the port's direction and use for each port; and the abstract against the
       layout, with every pin's name, layer and shapes equal, M1 to M7 covered, and the VDD and
       VSS stripes on M9 (1,168 pins, 1,189 shapes, 12 and 11 stripes in run signoff-r23)
   * - Liberty
     - ``mre_slice_<corner>.lib`` at ``SS_aged``, ``TT`` and ``FF``
     - one timing model for each corner, written in a session of that corner alone from the
       functional constraints without the input drivers, on the tightened libraries at ``SS_aged``
       and the platform's own at ``TT`` and ``FF``
     - a read-back with the netlist and SPEF, which needs every port as a pin of the same direction,
       the clock-tree arcs on both clock pins, an arc from a clock to every output and a setup and
       hold check on every input that the mode does not hold; and a comparison with the block's
       own netlist and SPEF, described below
   * - netlist
     - ``mre_slice.v``
     - the routed netlist with the stitched scan chains
     - linked on each corner's libraries without a message
   * - SPEF
     - ``mre_slice_<corner>.spef`` at ``SS_aged``, ``TT`` and ``FF``
     - the extracted parasitics of the routed block
     - read on the netlist, with no driver left without parasitics while its net has a load
   * - SDC
     - ``mre_slice_func.sdc``, ``mre_slice_shift.sdc``
     - each mode's constraints as the routed design resolves them, so the port delays name the
       register nearest the mean clock arrival and need no script of their own
     - read without a message, with ``shift`` as a mode of its own beside ``func``
   * - clock-net report
     - ``mre_slice_clock_nets.rpt``
     - every clock net of the routed block, trunk or leaf, with its level in the tree from the
       ``clk`` or ``apb_pclk`` pin, its wire length on each layer and its worst transition at
       ``SS_aged`` on the hand-off parasitics
     - fails on a net without a length or a transition, a transition over 50 ps, and a trunk net
       that runs more than 1 um off M6 and M7 (875 nets, 254 of them trunk, worst transition
       44.8 ps in run signoff-r23)
   * - kit script
     - ``kit/tighten_kit.py``
     - described in Kit tightening above
     - its own check, which must pass on the built kit (``make kit_check``) and fail on a damaged
       copy (``make kit_check_bad``)

The timing model is compared with the block's own netlist and SPEF in the static timer at ``SS_aged``
and FF, both read with the same constraints and timed from the edge at the clock pin. For every group of
ports (each ingress, ``crd_return``, APB, ``rst_n``, ``apb_presetn`` and the scan inputs) the setup and
hold figures, for every output group the clock-to-output delays, and for each clock the insertion delay
that the model carries must agree. The model may be at most 2 ps or 1% optimistic, whichever is larger,
and at most 20 ps pessimistic. The router that writes the model takes cell inputs tied to one net as
switching together and the static timer does not, so the model asks for somewhat more than the block
needs. In run signoff-r23 the largest difference was 12.0 ps pessimistic (hold of ``ing1_data[231]`` at
``SS_aged``, 7.4 ps at FF) and the most optimistic 0.2 ps. The check fails on a model whose credit-input
setup is 50 ps short (``make views_bad``).

Release 1.1
-----------

Release 1.1 is release 1.0 with one functional change, ``CTRL.TBL_AUTO_INC`` (interface document,
Table auto-increment), made as an ECO on the routed 1.0 block. Boot software can then load the 2,048
table entries with one ``TBL_INDEX`` write followed by 2,048 ``TBL_DATA`` writes, instead of one index
write per entry. Software written for 1.0 runs unchanged on 1.1, since the bit resets to 0 and a write
of 0 to ``CTRL`` bit 1 keeps the 1.0 behaviour.

For the parent nothing else changes. The ports, their pin shapes, their order on each edge and the
outline are those of 1.0, which the ECO's sign-off holds as frozen, and no 1.0 cell moved. Scan chain 6
is one flip-flop longer (472 against 471), with the new register between ``registers.ingress_enable``
and ``registers.acknowledge_error``, and the netlist view holds the new order. ``make eco1_views`` builds
the views of the 1.1 block into ``build/eco1/views`` with the same checks as ``make views``, and the
parent takes those in place of the 1.0 views.

Speed grade 1 GHz
-----------------

The 1 GHz grade, ``mre_slice_1g``, has the function of release 1.1 and takes the same slot in the
parent as the 900 MHz grade. Its abstract has the same outline and the same 1,168 pins, each with the
same layer and shapes and in the same order on each edge, so one footprint serves both grades.
``make grade1g_footprint`` compares the two abstracts pin by pin and fails on a pin moved by one track
(``make grade1g_footprint_bad``). The grade is laid out anew, so its cells, macro placement, supply grid
and tree are its own, and the parent takes its own views in place of the 900 MHz views.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz grade
     - 1 GHz grade
   * - ``clk`` in ``func``
     - 1.111 ns
     - 1.000 ns
   * - APB crossing bound
     - 1,111 ps
     - 1,000 ps
   * - inside the slice for ``ingN_*``, ``rst_n``, scan
     - 576 ps
     - 465 ps
   * - inside the slice for ``egrN_*``
     - 521 ps
     - 410 ps
   * - inside the slice for ``crd_return``
     - 466 ps
     - 355 ps
   * - functional constraints
     - ``constraints/mre_slice_func.sdc``
     - ``constraints/mre_slice_1g_func.sdc``
   * - views
     - ``build/views`` (1.0), ``build/eco1/views`` (1.1)
     - ``build/1g/views``

The budgets outside the slice, the clock and data transition limits, the drivers and loads, the APB
clock and the ``shift`` mode are the same in both grades. The grade's functional constraints are
written from the 900 MHz constraints by ``constraints/derive_grade.py``, which changes only the core
period and the crossing bound, and CI checks that the committed file is that derivation. The grade's
scan chains hold the same flip-flops as release 1.1 in another order, so scan patterns are generated
from the grade's own netlist view. Its timing models are checked against the block at all three
corners, and its clock-net report, SPEF and netlist are its own.

On the grade's layout (run g1-r1) the own clock report measured 51.6 ps of skew and 276.5 ps of insertion
delay at ``SS_aged``, with a worst clock transition of 41.0 ps (42.3 ps in the clock-net report, on the
router's extraction, with 812 clock nets, 226 of them trunk). The largest difference between its timing
models and the block was 12.4 ps pessimistic (hold of ``ing1_data[86]`` at ``SS_aged``), 8.6 ps at ``TT``
and 6.6 ps at FF, and the most optimistic 0.2 ps.

Release 1.3
-----------

Release 1.3 brings standby power within 15% of full load at ``SS_aged`` on both grades
(specification, Standby power at SS_aged). The parent takes the views of ``mre_slice_lp`` in place of
release 1.1's and those of ``mre_slice_1g_lp`` in place of the 1 GHz grade's. The function, the ports,
their pin shapes, their order on each edge and the outline are unchanged, so the slot and its wiring stay
as they are. ``make lp_footprint`` and ``make lp1g_footprint`` compare each abstract pin by pin with that
of its start (release 1.1 and the 1 GHz grade) and both pass. The abstracts' obstructions now also name
the RVT implant layers.

``mre_slice_lp`` is release 1.1 with the threshold flavours of 46,221 cells swapped on the routed
database. No cell moved and no wire changed, and its scan chains, clock tree and netlist connections
are release 1.1's. ``mre_slice_1g_lp`` is a new layout of the 1 GHz grade from release 1.1's RTL with
the bank-input change, in the same slot, with 43,287 cells swapped after it. Its scan order, tree and
netlist are its own, so scan patterns come from its netlist view.

What changes for the parent is the block's power and timing. Standard-cell leakage at ``SS_aged`` falls
from 1,052 to 306 uW at 900 MHz, and is 412 uW at 1 GHz against the released grade's 1,169 uW. The slower
cells move the timing models at ``SS_aged``. At 900 MHz the egress buses' clock to output rises by about
117 ps, the ingress data's setup by about 68 ps, and their hold falls by about 46 ps. At 1 GHz, against
the released grade, clock to output rises by 100 to 150 ps, setup by about 39 ps, and hold falls by
about 23 ps. Every port still meets the budgets of the constraints, which did not change, and the parent
must time the slot again with the new models. Each model was checked against its block at all three
corners, with the largest difference 16.5 ps pessimistic (hold of ``ing1_data[231]`` at ``SS_aged``,
900 MHz) and 6.2 ps (hold of ``ing1_valid`` at ``SS_aged``, 1 GHz). The 900 MHz clock tree is release
1.1's, with 46.6 ps of skew and 275.6 ps of insertion at ``SS_aged`` (release 1.1: 46.8 and 275.8 ps, as
the RVT flip-flops load the leaves a little less), and the 1 GHz layout's has 42.8 and 291.5 ps.

Release 1.4
-----------

Release 1.4 adds ``STATUS.DROP_SEEN`` to both grades (interface document, Drop summary) and places
spare cells over the core, so that this change and later fixes can be made in metal only
(specification, Spare cells). Both grades are laid out anew from one RTL, which is release 1.1's with
the bank-input change of release 1.3, with about 1,450 spare cells placed over the core. Their
threshold flavours are then swapped for standby power as in release 1.3. ``DROP_SEEN`` is made on each
routed base in metal only and uses about 45 of the spare cells.

The footprint is unchanged against the released slot. The outline, the pins and their order on each
edge stay as they are and no port is added, so the parent changes nothing in the slot or its wiring.
The timing models change a little, through the register block's APB read path, and the leakage
includes the spare cells. The parent must read the new timing views and time the slot again with them.
The scan chains keep their count, and one ``clk`` chain is one flip-flop longer because the
``DROP_SEEN`` flip-flop joins one of the shorter chains. The chain lengths stay balanced within one
flip-flop. The parent must load its scan patterns again for the changed chain, from the netlist view of
release 1.4.

For software, ``STATUS`` becomes writable. Bit 17 is cleared by a write of 1, and the other bits are
unchanged and stay read-only. Software that never writes ``STATUS`` runs unchanged. Software that wrote
``STATUS`` and relied on the error response must be changed, because such a write now ends without an
error.

Release 1.5
-----------

Release 1.5 mends four faults of the RTL (``doc/releases.rst``, Release 1.5), and both grades are laid out
anew from the mended RTL with spare cells and the swap stage, as the bases of release 1.4 were. The
footprint is unchanged against the released slot, so the parent changes nothing in the slot or its
wiring. The parent must read the new timing views and time the slot again with them, and must load its
scan patterns again from the netlist view of release 1.5, because the chains are stitched anew.

For software, a branch that is owed at a queue head while its link is disabled is dropped and counted
in ``DROP_LINK_DISABLED`` within 256 ``clk`` cycles, even if ``LINK_EN`` enables the link again before
the drop (interface document, Order). Software that disables a link only briefly must expect such drops.
The other three mends change no register or port.

Known limits
------------

The SRAM macros have typical-only timing views, which the constraints derate by 10% instead of 5%
at every corner, and the drop analysis takes their stated powers. Every timing, power and drop
figure that depends on the macros is therefore an estimate, and so is the Liberty view. The GDS
holds the macros as empty cells.

The abstract obstructs M1 to M7 over the whole die, with no cut-outs at the pins, which lie on the die's
edge and are reached from outside it. No parent route into the abstract has been tried.

The platform's extraction rules hold one process corner, so the SPEF of every corner carries the
same parasitics. The hand-off SPEF and the clock-net report read the router's extraction of the routed
database, which prices exactly the nets that can decide timing or a limit and reads the rest within about
2%, their couplings counted as ground. The project's own checks (clock skew, insertion and transition,
standby power, worst paths) read OpenROAD's extraction of the final DEF with the same rules. The two give
one layout slightly different figures: the worst clock transition of r23 is 44.8 ps in the clock-net
report and 45.1 ps in the own clock report, and each report names the extraction that it read. The
sign-off command runs an extraction of its own, and its figures are the ones judged against the limits.

DRC is judged on the windows that the sign-off command samples, 94 of the die's 468 in run
signoff-r23. The markers of 13 rules that stock blocks break too (72,688 in that run) are not
judged. LVS traces the metal to the cells' pins, because ASAP7 has no LVS deck, and the macros are
black boxes without layout.

The narrowest margin at the ports is hold at FF, +34.8 ps in run r23 on the project's own timing
report (``apb_paddr[11]``), because the layout's repairs give every input 20 ps of hold beyond the
0 ps minimum external delay. The parent's paths into the inputs must still keep to that minimum.
