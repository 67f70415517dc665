mre_slice integration
=====================

The fabric element holds 24 identical replication slices, and each slice owns eight of the 192
fabric links. A slice is one flat hard block with its ingress ports on the west edge, facing the
adjacent input stage, and its egress buses and credit inputs on the east edge, facing the transmit
queues across the die. APB, clocks, resets and scan enter on the south edge. The ports, registers
and resets are specified in the interface document.

Clocks
------

``clk`` runs at 900 MHz (1.111 ns) in ``func`` mode, and ``apb_pclk`` at 100 MHz (10 ns),
asynchronous to it. In ``shift`` mode both clocks run at 10 ns. Both clocks must run through every
reset. The slice makes no divided or generated clock at its boundary. Its four-cycle bank phase is
internal, and the ingress sources follow ``ingN_ready`` without knowing it.

The slice's clock tree meets 80 ps of skew and 350 ps of insertion delay at ``SS_aged``, counted
from the ``clk`` pin. Port budgets count from the mean clock arrival at the port registers, so the
parent balances its own clock to those registers with the insertion delay that the Liberty view
gives for each port.

Resets
------

.. list-table::
   :header-rows: 1

   * - reset
     - domain
     - minimum length
     - driven from
   * - ``rst_n``
     - ``clk``
     - low at four rising edges of ``clk``
     - a register in ``clk`` in the parent
   * - ``apb_presetn``
     - ``apb_pclk``
     - low at two rising edges of ``apb_pclk``
     - a register in ``apb_pclk`` in the parent

Both resets are synchronous inputs with a port budget, not asynchronous resets, so the parent
synchronizes its own reset into each domain before the pin. Both must be asserted at power-up, and
they may be released in either order. Each can be asserted alone at any time, with the outcome given
in the interface document.

After a core reset the ingress is disabled until software sets ``CTRL.INGRESS_EN``, and the port
expects beat 0 of a new cell. An ingress source that is not reset with the slice must restart at a
cell boundary, because beats of a cell begun before the reset are counted as framing drops.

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

The data pins of each ingress port are ordered by bit along the west edge, and those of each egress
bus likewise along the east edge, with ``crd_return`` between the two buses. ``clk`` is at the
middle of the south edge, with the APB, resets and scan beside it. The exact pin positions and
layers are in the LEF view.

The budget of each port is split with the parent as below, after 35 ps of clock uncertainty. Each
port is driven by, or loads, ``BUFx4_ASAP7_75t_R`` and 5 fF, and the minimum external delay is 0 ps.

.. list-table::
   :header-rows: 1

   * - ports
     - period
     - outside the slice
     - inside the slice
   * - ``ingN_valid``, ``ingN_sop``, ``ingN_data``, ``rst_n``
     - 1.111 ns
     - 500 ps
     - 576 ps
   * - ``ingN_ready``
     - 1.111 ns
     - 500 ps
     - 576 ps
   * - ``egrN_valid``, ``egrN_sop``, ``egrN_link``, ``egrN_data``
     - 1.111 ns
     - 555 ps
     - 521 ps
   * - ``crd_return``
     - 1.111 ns
     - 610 ps
     - 466 ps
   * - APB inputs and outputs, ``apb_presetn``
     - 10 ns
     - 4.0 ns
     - 5.965 ns
   * - scan ports in ``shift``
     - 10 ns
     - 4.0 ns
     - 5.965 ns

Every data port is registered next to its pin inside the slice, so the inside figure is a single
register and its pin wire.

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
chains are stitched in layout, and the netlist view holds the stitched order.

Power
-----

The slice has one supply, VDD, and its ground, VSS. Its grid is a mesh on M8 and M9 with the pins
on M9, and its signals use M1 to M7. The parent routes no signal over the slice. The static IR drop
of the slice is at most 2% of the supply on each rail, measured from its M9 pins. The parent's grid
drop to those pins adds to it, so the element's budget must leave the slice its 2%.

Hand-off views
--------------

The Makefile builds every view from a clean checkout with the installed tools.

.. list-table::
   :header-rows: 1

   * - view
     - contents
   * - GDS
     - the routed block merged with the kit's cell layouts, with the SRAM macros as empty cells
       because the kit has no layout for them
   * - LEF
     - the abstract, with the outline, the pins and their layers, the obstructions and the supply
       pins
   * - Liberty
     - the timing model at ``SS_aged``, ``TT`` and ``FF``, made on the tightened kit
   * - netlist
     - the routed Verilog netlist with the stitched scan chains
   * - SPEF
     - the extracted parasitics of the routed block
   * - SDC
     - the constraints of ``func`` and ``shift`` mode
   * - kit script
     - the script in ``kit/`` that tightens the installed kit, which the parent runs on its own kit
   * - clock report
     - every clock net by layer with its worst transition

Timing through the SRAM macros rests on the kit's abstract models, so the Liberty view and every
figure that depends on the macros are estimates.
