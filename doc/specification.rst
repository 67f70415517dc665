mre_slice specification
=======================

The slice is the multicast replication engine of one of the 24 replication slices of a cell-switch
fabric element that serves 192 fabric links of 53 Gb/s. It accepts 128-byte cells on two ingress
ports, stores each cell once, and sends one copy of it to each of the at most two output links that
the cell's multicast group names. The slice owns eight output links and serves them over two egress
buses. Cells wait in one queue for each fanout set, and each link sends the oldest head among the
queues that still owe it a copy. The oldest head is found by a pipelined compare tree of arrival
stamps (A Multicast FCFS Output Queued Switch without Speedup, section 3).

A pair cell whose first copy has been sent stays at the head of its queue until its second link
takes it, so it can hold back later cells of that queue for its first link. Order is therefore first
come, first served among queue heads, and the slice is not an exact emulation of an output-queued
switch.

The design is one flat level, ``mre_slice``, which is both the top module and the sign-off level.
It is built on ASAP7 with a kit tightened for ten years of operation at 100 C, runs at 900 MHz, and
holds about 48,000 cells and 14 SRAM macros. What is seen at the ports and registers is specified in
the interface document, and what the parent must provide in the integration notes.

Function
--------

A cell arrives as four 256-bit beats on one ingress port. Beat 0 carries an 11-bit multicast group
with a CRC-8. The ingress writes each beat into a buffer slot in the cycle after it is accepted,
checks the header, and looks the group up in the tree table. The table entry names one or two
branches, each an output link with the group that the next stage uses. One branch selects the single
set of its link and two branches select the pair set of their two links, which gives 8 single and 28
pair fanout sets. After its last beat is written the cell is appended to the queue of its fanout
set, stamped with its arrival time.

Each link compares the heads of the eight queues that include it and takes the oldest. The
scheduler gives each egress bus slot to one link that has a result and a credit, and the bus reads
the cell's four beats from the buffer and sends them with the branch's group and a new CRC in the
header. A pair cell stays at its queue's head until both branches are granted, and its slot returns
to the free map when the read of its last copy ends. Cells with a bad header, a bad table entry or
broken framing are dropped and counted, and their slots return.

Clocks, resets and modes
------------------------

.. list-table::
   :header-rows: 1

   * - clock
     - port
     - ``func``
     - ``shift``
     - use
   * - ``clk``
     - ``clk``
     - 1.111 ns (900 MHz)
     - 10 ns
     - core, every unit but the APB slave
   * - ``apb_pclk``
     - ``apb_pclk``
     - 10 ns (100 MHz)
     - 10 ns
     - APB slave, asynchronous to ``clk``

.. list-table::
   :header-rows: 1

   * - reset
     - clock
     - active
     - kind
   * - ``rst_n``
     - ``clk``
     - low
     - synchronous, registered at the port and distributed as ``core_rst`` by a register tree on the
       ungated clock
   * - ``apb_presetn``
     - ``apb_pclk``
     - low
     - synchronous

In ``func`` mode ``scan_en`` is 0. In ``shift`` mode ``scan_en`` is 1 and both clocks run at 10 ns.
Scan is full scan with multiplexed flip-flops. Clock uncertainty is 35 ps for setup and 8 ps for
hold in both modes.

.. list-table::
   :header-rows: 1

   * - corner
     - conditions
     - checked for
   * - ``SS_aged``
     - SS, 0.63 V, 100 C, cell delays scaled by 1.05
     - setup, hold, insertion delay
   * - ``TT``
     - TT, 0.70 V
     - power and static IR drop
   * - ``FF``
     - FF, 0.77 V
     - hold

The kit script in ``kit/`` tightens the installed ASAP7 kit at build time. It scales the SS cell
delays up by 5% for aging, on top of the 5% OCV of sign-off. It sets a maximum transition of 90 ps
on every cell pin and SRAM input pin, and the constraints add 50 ps on clock paths. It limits clock
nets above the leaf buffers to M6 and M7, whose lower resistance holds the trunk slew at end of life.

The top makes the global signals below and distributes them to every unit.

.. list-table::
   :header-rows: 1

   * - signal
     - meaning
   * - ``clk``
     - the ungated core clock
   * - ``core_rst``
     - active-high synchronous core reset out of the reset register tree, asserted for at least four
       cycles
   * - ``credit_rst``
     - active-high synchronous reset of the credit counters, ``rst_n`` registered once
   * - ``scan_en``
     - scan shift enable, also the test enable of every clock gate
   * - ``phase[1:0]``
     - ``clk`` count modulo 4, always running, 0 during reset
   * - ``stamp_now[W-1:0]``
     - free-running arrival stamp counter, always running

Units
-----

.. list-table::
   :header-rows: 1

   * - unit
     - instances
     - function
   * - ``mre_ingress``
     - 2
     - input registers, framing and header check, arrival stamp, slot take, table lookup request,
       beat writes, enqueue or drop
   * - ``mre_free_map``
     - 1
     - 256-bit map of free slots, one prefetched slot for each writer, releases from the readers, the
       ingress drops and the head drops
   * - ``mre_tree_table``
     - 1
     - 2,048 entries in four 256x64 macros, two lookups and the register read-modify-write, parity
       check, fanout-set decode
   * - ``mre_queue_manager``
     - 1
     - 36 linked-list queues with heads, tails, head stamps and residues in flip-flops, descriptors in
       two 128x64 1R1W macros
   * - ``mre_link_arbiter``
     - 8
     - the eight queue heads of one link, a three-stage compare tree, the link's credit counter and
       enable
   * - ``mre_egress_scheduler``
     - 1
     - gives each egress bus slot to one eligible link in round robin and starts the read
   * - ``mre_cell_buffer``
     - 1
     - eight 256x128 macros as four bank pairs, fixed rotation of two writers and two readers, read
       data registers
   * - ``mre_egress``
     - 2
     - read data selection, header rewrite, output registers
   * - ``mre_apb_bridge``
     - 1
     - APB3 slave in ``apb_pclk``, request and acknowledge crossing to the core, core-ready flag
   * - ``mre_registers``
     - 1
     - control registers and counters in ``clk``

Every macro and special cell sits behind a wrapper. The wrappers are ``mre_ram_256x128``,
``mre_ram_256x64`` and ``mre_rf_128x64`` for the macros, ``mre_clock_gate`` for the ICG cell (its
test enable on ``scan_en``), and ``mre_sync`` for a two-flip-flop synchronizer. The constants and
the fanout-set functions are in the package ``mre_pkg``.

.. list-table::
   :header-rows: 1

   * - constant
     - value
   * - ``STAMP_WIDTH`` (W)
     - 18
   * - ``NUM_LINKS``
     - 8
   * - ``NUM_SETS``
     - 36
   * - ``SLOT_WIDTH``
     - 8
   * - ``GROUP_WIDTH``
     - 11
   * - ``SET_WIDTH``
     - 6
   * - ``LINK_WIDTH``
     - 3
   * - ``CREDIT_WIDTH``
     - 6

Sets 0 to 7 are the single sets of links 0 to 7. Sets 8 to 35 are the pairs (0,1), (0,2) up to
(0,7), then (1,2) up to (1,7), and so on to (6,7). The pair (a, b) with a < b is therefore set
8 + a(15 - a)/2 + (b - a - 1), so the pair (2,5) is set 23. In a pair set, "lo" is link a and "hi"
is link b. The queue index is the set index, and each link is included in eight queues (its single
set and seven pairs). The package functions ``set_is_pair``, ``set_link_lo``, ``set_link_hi`` and
``pair_set`` give these relations.

Memories
--------

.. list-table::
   :header-rows: 1

   * - use
     - kit macro
     - count
     - organisation
   * - cell buffer
     - ``fakeram_256x128`` (1RW)
     - 8
     - bank pair k holds beat k of every slot, upper macro bits 255:128, lower macro bits 127:0,
       address = slot
   * - tree table
     - ``fakeram_256x64`` (1RW)
     - 4
     - group g in macro g[10:9], word g[8:1], half g[0] (half 0 is bits 31:0)
   * - descriptors
     - ``fakeregfile_128x64`` (1R1W)
     - 2
     - entry of slot s in macro s[7], word s[6:0]

The buffer holds 256 cells of 128 bytes (32 KiB). The table holds 2,048 entries of 32 bits, two to a
64-bit word. The 256x64 macro has no write mask, so a table write reads the word, replaces one half
and writes the whole word back. A descriptor entry holds the slot, stamp and both groups of the next
cell in the queue, 8 + W + 22 bits, which is 48 bits at W = 18 and fits the 64-bit word for any W up
to 34.

Timing through the macros rests on the kit's abstract SRAM models, so every timing and power figure
that depends on them is an estimate.

Cell path
---------

Bank rotation
~~~~~~~~~~~~~

Each bank pair takes one access per cycle, and the four accessors own the four bank pairs in a fixed
rotation. Ingress port i is writer i, and reader r drives egress bus r.

.. list-table::
   :header-rows: 1

   * - phase
     - writer 0
     - reader 0
     - writer 1
     - reader 1
   * - 0
     - bank pair 0
     - bank pair 1
     - bank pair 2
     - bank pair 3
   * - 1
     - 1
     - 2
     - 3
     - 0
   * - 2
     - 2
     - 3
     - 0
     - 1
   * - 3
     - 3
     - 0
     - 1
     - 2

Beat k of a cell is written in the cycle after it is accepted, in which its writer must own bank
pair k. The port's ready is therefore high only in the cycle before its writer owns the bank pair of
the next beat. Port 0 accepts beats 0 to 3 in phases 3, 0, 1 and 2, and port 1 in phases 1, 2, 3 and
0. A port that takes a cell on time is aligned for the next one, so back-to-back cells run at one
beat a cycle. Beat 0 also needs a prefetched slot.

A cell is visible to the link arbiters only after its last beat is written (store and forward). Its
arrival stamp is taken in the cycle in which beat 3 is accepted, which is phase 2 for port 0 and
phase 0 for port 1. Stamps never tie between the ports, and each queue is in stamp order.

Reader 0 owns bank pair 0 in phase 3 and reader 1 in phase 1. The scheduler asserts ``rd_start[r]``
in the cycle before, which is phase 2 for reader 0 and phase 0 for reader 1. The cell buffer applies
``rd_slot[r]`` to bank pair 0 in the next cycle and to bank pairs 1, 2 and 3 in the three cycles
after, so each bus can start one copy every four cycles and the two buses start in alternate odd
phases.

Slots
~~~~~

The free map keeps one prefetched slot for each writer. Writer 0 gets the lowest free slot and
writer 1 the highest free slot other than writer 0's. When a single slot is free it goes to the
writers in turn. A writer takes its slot with beat 0 (``alloc_take``, at most once in four cycles),
and ``alloc_valid`` is high again within two cycles when a slot is free. ``free_count`` counts
prefetched slots that have not been taken as free, so it reads 256 when the slice is idle.

A slot returns to the free map in three ways, all of which the map accepts in the same cycle:

* the scheduler releases it in the cycle in which the beat 3 read of its last copy starts
  (``rd_start`` + 4),
* the ingress releases it when it drops a cell after its beats were written, or cuts a cell short,
* the queue manager releases it when it drops the last owed branch of a head for a disabled link and
  no read of that cell is in progress.

The residue of a head holds one bit for each branch that it still owes. A grant clears that branch's
bit, and the head is dequeued when no bit is left. The two grants of a pair cell fall in different
bus slots, so the later grant's read ends last and releases the slot. If the last owed branch is
dropped while the other branch's read is in progress, that read releases the slot.

Latency budget
~~~~~~~~~~~~~~

The table gives each step of a lone cell that arrives at an idle slice, counted from the cycle in
which beat 0 is first presented. The cycle in which beat 0 is accepted is a, which is 0 to 3.

.. list-table::
   :header-rows: 1

   * - cycle
     - unit
     - step
   * - 0
     - source
     - beat 0 presented with ``ingN_valid``
   * - a (0 to 3)
     - ingress
     - beat 0 accepted, in the cycle before the writer owns bank pair 0
   * - a + 1
     - ingress, table
     - beat 0 in the input register and written, table address to the macro
   * - a + 2
     - table
     - table word read
   * - a + 3
     - table, ingress
     - parity check and fanout-set decode, beat 3 accepted and stamped
   * - a + 4
     - ingress, queue manager
     - beat 3 written, ``enq_valid``, cell loaded as the head of its empty queue
   * - a + 5 to a + 7
     - link arbiter
     - compare tree, three stages
   * - a + 8
     - scheduler
     - wait for a reader slot (always one cycle)
   * - a + 9
     - scheduler
     - grant, ``rd_start``
   * - a + 10
     - cell buffer
     - read of bank pair 0
   * - a + 11
     - cell buffer
     - read data register in the channel
   * - a + 12
     - egress
     - beat 0 selected, header rewritten, output register loaded
   * - a + 13
     - egress
     - beat 0 valid on ``egrN_data`` with ``egrN_sop``

Writers write bank pair 0 in even phases and readers read it in odd phases, so a lone cell always
waits one cycle for a reader. The plan had no register between the bank pair and the egress
selection and gave 12 to 15 cycles. The cell buffer registers the read data in each channel, which
adds one cycle, so the path is 13 to 16 cycles against the bound of 20 and the aim of 18.

One stage added before the grant costs nothing, because it uses the wait for the reader. Each
further stage costs one cycle. No stage may be added to this path without this table being updated.
Wake-up from standby costs no cycle. The gate of the input registers is enabled by the port's valid
itself, and each later stage's gate by the registered valid of the stage before, one cycle ahead of
its first edge.

The testbench measures ``lone_cell_latency_cycles`` from the cycle in which beat 0 is first
presented to the cycle in which its first copy's beat 0 is valid. The figure is the worst over both
ports and every phase, each cell arriving after an idle period.

Measured latency
~~~~~~~~~~~~~~~~

The steps above are the RTL's own cycle numbers, the same for both ports, with port 1 two phases later.
The testbench run ``latency`` sends 32 lone cells after idle periods, on both ports, at offsets 0 to 7
and as single and pair cells, and measures ``lone_cell_latency_cycles`` from the cycle in which beat 0 is
first presented to the cycle in which its first copy's beat 0 is valid.

.. list-table::
   :header-rows: 1

   * - phase of first presentation, relative to the port's beat-0 phase
     - cycles
   * - in phase
     - 13
   * - one later
     - 16
   * - two later
     - 15
   * - three later
     - 14
   * - worst, run ``latency``
     - 16, against the bound of 20

Queues, stamps and arbitration
------------------------------

Queues
~~~~~~

Each queue keeps its head slot, head stamp, head groups, residue and tail slot in flip-flops. The
descriptor entry of a queued slot describes the cell after it, so a dequeue reads one entry and
loads the new head from it. An enqueue writes the new cell into the old tail's entry, or loads the
head directly when the queue is empty. Enqueue and dequeue of one queue in the same cycle are legal,
and the new cell becomes the head directly when the queue held one entry. Two enqueues to one queue
in one cycle are ordered port 0 first. The fixed rotation places the two ports' enqueues in
different phases, so this case cannot arise, but the queue manager does not depend on that.

A cell for a single set is enqueued with ``enq_group_lo`` only. A pair cell carries the group of
each branch with its link, so ``enq_group_lo`` goes with link lo and ``enq_group_hi`` with link hi.

Stamps
~~~~~~

The stamp is a free-running counter of W bits. The age of a head is ``stamp_now`` minus its stamp,
modulo 2^W. A head becomes aged when its age reaches 2^(W-1), and it stays aged until it leaves the
head. An aged head is older than one that is not. Of two heads in the same aged state, aged or not,
the one with the higher queue index is older when the other's stamp minus its own, modulo 2^W, lies
between 1 and 2^(W-1). Otherwise, equal stamps included, the head with the lower queue index is
older. First-come first-served order therefore holds for every cell that waits less than 2^(W-1)
cycles, and two aged heads keep their arrival order when they arrived less than 2^(W-1) cycles apart.

Order
~~~~~

Each link sends the oldest head among the queues that still owe it a branch, as the compare tree saw
it three cycles before the grant. A pair cell stays at the head of its queue until both branches are
granted. Within one queue, copies leave in arrival order. The testbench's reference model follows
this rule.

Link n's arbiter compares the heads of its eight queues through a three-stage registered tree, two
heads at each node as in A Multicast FCFS Output Queued Switch without Speedup, section 3. A grant
at cycle g therefore uses the heads as they stood at cycle g - 3. After a grant the link is not
eligible again until its tree has seen the state that followed the grant, which allows one grant
every six cycles on a link at most.

The scheduler gives each bus slot to one link whose tree result is fresh, which is owed a branch and
which holds a credit, and takes one credit from it. It chooses in round robin with one pointer for
both buses. The search starts at the link after the one last granted. The credit counter of each
link counts the registered ``crd_return`` pulses. It has a reset of its own, a register beside the
``rst_n`` pin that follows ``rst_n`` by one edge, so it leaves reset ahead of the stretched core reset
and counts every pulse from the first cycle in which ``rst_n`` is high. The transmit queues leave reset
with ``rst_n`` and may return credit at once. The arbiters' clock gate opens for this reset too. No
grant can be decided while the core reset lasts, because the scheduler is still held in it. A grant
takes a credit only from a counter that holds one. The credit reset acts two edges ahead of the core
reset, so a grant decided just before it can arrive at a cleared counter, and that grant takes nothing
because the core reset cuts its copy.

A link that software disables has its branches dropped and counted as they reach the head, whether
or not the link holds a credit, so its queues drain and their slots return. A branch that is owed at
a head in any cycle while its link is disabled, including one that was at the head when the link was
disabled, is marked. A marked branch is never granted and is dropped even if the link is enabled
again first. One branch is dropped in a cycle at most (``link_drop_pulse``). Drops are chosen in even
cycles and go round the 36 queues in index order, from the queue after the one chosen last. A
waiting queue is therefore chosen within 36 choices, or 72 when a grant to its other branch takes the
queue at a choice, and a pair head with both branches marked needs one round more. Each marked branch
is dropped within 256 cycles of the first cycle in which it is owed at the head with its link
disabled. Cells for a disabled link are still looked up and enqueued normally.

Stamp width
~~~~~~~~~~~

The longest wait that order must cover is a full buffer drained through one link. One 1024-bit cell
at 53 Gb/s takes 19.3 ns, which is 17.4 cycles, so 256 cells take about 4,450 cycles. That wait must
stay below 2^(W-1), so W is at least 14 (2^13 = 8,192). The plan is W = 16, which covers 32,768
cycles, and 12 to 18 is accepted. Of the widths from 14 to 18, W = 18 comes nearest to 48,000 cells
in the first synthesis, so a head becomes aged after 131,072 cycles. One stamp bit costs about 420
cells, so W moves the count by about 2%. Where the count is still off, the planned size is corrected
to it, and no logic is added or removed for size.

Throughput
----------

Each egress bus sends one copy of 1024 bits every four cycles, so the two buses send two copies
every four cycles. At 900 MHz this is 2 x 1024 bits x 0.9 GHz / 4 = 460.8 Gb/s, against 8 x 53 = 424
Gb/s of link capacity. Each ingress port takes one beat a cycle, 230.4 Gb/s, so at fanout one the
two ports match the egress.

One link can take a grant every six cycles at most, 1024 bits x 0.9 GHz / 6 = 153.6 Gb/s, three
times its link rate. The buses need a grant every two cycles, so full egress rate needs at least
three loaded links. The egress figure is measured with traffic of mixed fanout spread over all eight
links, each in credit. The ingress figure is measured with fanout-one traffic spread evenly over the
eight links. The testbench reports them as ``egress_gbps`` and ``ingress_gbps``, and both must reach
460.8 Gb/s.

Register access
---------------

The APB3 slave runs in ``apb_pclk`` and reaches the core registers through one four-phase request
and acknowledge handshake, with a two-flip-flop synchronizer each way. Address, write data and
direction are held stable from the request until the acknowledge has fallen. ``apb_pready`` stays
low until the core answers. Table entries are written and read indirectly through ``TBL_INDEX`` and
``TBL_DATA``, and the table unit performs the read-modify-write. From release 1.1, ``CTRL.TBL_AUTO_INC``
has each ``TBL_DATA`` access that ends without an error step the index (interface document, Table
auto-increment). It uses the odd phases, in which no
lookup reads a table macro, and acknowledges a write after the word is written back. The counters
are 32 bits wide and run in ``clk``.

Every clock gate is open while the core reset is asserted, so that gated registers see it. A core
reset that finds the acknowledge high keeps it, and the answer under it, until the request falls,
because the bridge's synchronized acknowledge may still be rising and the bridge reads the answer
then. Otherwise the core side leaves reset idle and answers a request that is already high with an
error and no effect, so no access is carried out twice.

Each core reset sets a reset notice, a register that the core holds until the bridge acknowledges it
through the synchronizers, so the bridge sees even the shortest core reset, and two resets close
together are seen at least once. The bridge registers the synchronized notice as its acknowledge, and
its core-ready flag falls at the same edge. The flag rises three ``apb_pclk`` cycles after the notice
and the acknowledge have both fallen. The core refuses every request that it sees while the notice or
the synchronized acknowledge is high. A request that the bridge started just before its flag fell
therefore still meets one of them, because the acknowledge stays high for a full round trip. This
holds with ``apb_pclk`` at no more than half the ``clk`` frequency. The outcome of each access, and
of each reset alone, is given in the interface document.

Protocol models
---------------

The slot life and the queue pipeline are model-checked in Murphi at the smallest size at which
requests collide. ``make model`` runs them, outside CI. The queue pipeline model chooses each head drop
by the lowest queue index and has no mark, so it does not cover the drop order and the marked branches of
Order above.

.. list-table::
   :header-rows: 1

   * - model
     - covers
     - properties
   * - ``model/cell_life.m``
     - free map with two writers, the three release sources, pair cells with two grants, link
       disable
     - no slot is owned twice or lost, every copy reads the cell written in its slot, no deadlock
   * - ``model/queue_pipeline.m``
     - the queues of two links and their compare trees cycle by cycle, with the enqueue, dequeue,
       residue and freshness rule as stated above
     - each queue in stamp order, each grant the oldest head owing the link as of three cycles
       before, no branch granted twice, no deadlock

Floorplan
---------

Outline
~~~~~~~

The core is a 1.5:1 rectangle, wider than high. Utilization is 52%, within one point, on the routed
design, counting standard cells, taps and macros over the core area. The outline is derived from the
first placed run with the growth that the clock tree and repair add, so the figures below are the
planning estimate that the first placed run replaces.

.. list-table::
   :header-rows: 1

   * - item
     - size
     - area
   * - 8 x ``fakeram_256x128``
     - 16.72 x 84.0 um
     - 11,236 um2
   * - 4 x ``fakeram_256x64``
     - 16.72 x 42.0 um
     - 2,809 um2
   * - 2 x ``fakeregfile_128x64``
     - 8.36 x 33.6 um
     - 562 um2
   * - macros
     -
     - 14,607 um2
   * - standard cells after synthesis
     -
     - about 7,000 um2
   * - standard cells with scan, taps, clock tree and repair (+30%)
     -
     - about 9,100 um2
   * - core at 52%
     - 23,707 / 0.52
     - 45,590 um2
   * - core at 1.5:1
     - 261.5 x 174.3 um, taken as 262 x 175 um
     - 45,850 um2 (51.7%)

The core edges are snapped to the ASAP7 site (0.054 um) and row (0.27 um) grid.

The planning estimate missed the routed growth, and a core of 262 x 175 um gave 50.0% on the routed
design (run final10, ``runs/003_clock_tree_and_route.rst``). The outline is therefore taken from the
routed area of the present flow. Routed runs of the 34,422-cell netlist measured 7,050 to 7,410 um2 of
standard cells after the clock tree and repair, 207 um2 of taps and row ends, and 14,607 um2 of
macros, so 21,860 to 22,220 um2 in all (fill excluded). At 52% for the top of that range the core is
22,220 / 0.52 = 42,730 um2, and at 1.5:1 its height is 168.8 um. Rounded to whole rows and sites the
core is 253.152 um (4,688 sites) by 168.75 um (625 rows), 42,719 um2, ratio 1.5002, which gives 51.2
to 52.0% (51.3% in run r9, ``runs/005_physical_closure.rst``). The die adds 1.08 um on each side,
255.312 x 170.91 um. A core of 251.532 x 167.67 um gave 52.4 to 52.8% and more global-route
overflow in the bank channels.

Regions
~~~~~~~

Data flows from west to east.

.. list-table::
   :header-rows: 1

   * - region
     - contents
   * - west column, about 35 um
     - ingress input registers and header check at the pins
   * - north row, 84 um high
     - the cell buffer as four bank pairs, each two macros facing a common channel
   * - bank pair channels, 8 to 10 um
     - the write selection and the read data registers of one bank pair
   * - south band, west
     - the tree table as two facing pairs of macros in one row
   * - south band, centre
     - free map, queue manager, descriptor macros, link arbiters, scheduler
   * - south band, east
     - the read selection of both egress buses
   * - south band, at the APB pins
     - APB bridge and registers
   * - east column, about 35 um
     - egress output registers and header rewrite at the pins

The 256x128 and 256x64 macros have every pin on M4 along one long edge, with the read data at one
end, the write data in the middle, and the address, control and clock pins at the other end. In the
north row the west macro of each pair is placed R180 and the east macro MX, so both pin edges face
the channel and the address, control and clock pins face down toward the logic below. The read data
pins are then at the top of the row, and each bank pair's 256 read nets run down its own channel.

A bank pair is 2 x 16.72 + 9.9 = 43.34 um wide with a 9.9 um channel, and four pairs make 173.6 um.
Of the 253.152 um core width this leaves 79.6 um for the two 35 um columns and about 4.8 um of margin
at each end of the row. A gap of 14 um between pairs would need 42 um more, so the pairs stand back to
back, 0.072 um apart: the macros' M4 blockage covers them whole, and 0.072 um is the M4 spacing of
wide shapes (0.020 um, the remainder of the 16.72 um width on the 0.054 um site grid, left a router
marker at each such edge). The gap is far narrower than the 1 um row halo, so no row is left in it.
The row is flush with the north edge of the core, which leaves a south band of 168.75 - 84 = 84.75 um.

The tree table's four macros stand in one row flush with the south edge, next to the west column.
Each pair faces a common channel of 8 um (MY and R0), with the address and clock pins at the north
end toward the logic. The row is 2 x (2 x 16.72 + 8) = 82.9 um wide and 42 um high, which leaves
42.75 um between it and the north row. Stacking the pairs instead would need 84 um of the 84.75 um
band. The two descriptor macros (33.6 um high) face a common channel in the same way and stand on the
south edge east of the tree table, 0.072 um from it, with their channel near the middle of the core's
width.

Every macro is flush with the core edge or at least 14 um from it, and two macros either stand back
to back (0.072 um apart, no row between them) or at least 14 um apart, so that no short row is left
without taps. The channels are the
exception. Their rows are 8 to 10 um wide and hold standard cells, and the standard tap insertion
skips rows that narrow beside a macro, so the floorplan places the channel taps itself.

Routing over the macros
~~~~~~~~~~~~~~~~~~~~~~~

Over the macros M1 to M4 are blocked and M5 and M7 are vertical, so M6 is the only horizontal signal
layer there. At a pitch of 64 nm M6 has 1,312 tracks over the 84 um row, and about 980 of them are
usable beside the grid's via stacks and the clock trunks. The two write buses (512 nets) cross the
row on M6 to reach the channels, which uses about half of the usable tracks. The read buses do not
cross the row. If they passed through the channels, the cut between bank pairs 1 and 2 would need
1,024 nets on M6, more than it offers.

Each channel carries the 256 read nets of its bank pair south, with the address and control nets of
its two macros, about 270 nets in all. A 10 um channel has 277 tracks on M3, 208 on M5 and 156 on
M7, 641 in all and about 480 usable. An 8 um channel has about 385 usable. The egress buses do not
pass through the channels.

Pins
~~~~

Pins follow the data. The data pins of each ingress port are ordered by bit along the west edge, and
those of each egress bus likewise along the east edge, with ``crd_return`` between the two buses.
APB, clocks, resets and scan sit on the south edge, with ``clk`` at its middle. The west edge holds
518 pins over 175 um and the east edge 530, an average pitch of about 0.33 um. The south edge holds
118.

Clock, power and scan
---------------------

Clock gating
~~~~~~~~~~~~

Unit clock gates sit near the root of the ``clk`` tree, one for each ingress, the write side, each
egress, the queue and arbiter group, and the registers. Register groups with an enable have their
own gate below. At least 90% of the flip-flops are behind a gate. With no traffic the standard-cell
power is at most 15% of its value at full load, where full load is the testbench run ``workload``
and no traffic is the run ``idle``. The flip-flops that always run are the port valid and credit
captures, the ingress ready registers, the stamp and phase counters, the synchronizers and the gate
enables.

The gate of an ingress port's input registers takes its enable from ``ingN_valid`` in the same
cycle. With the APB bridge's gate, which takes its enable from ``apb_psel`` and ``apb_presetn`` in
the same ``apb_pclk`` cycle, these are the only paths from an input pin to a clock gate. The ingress
gate has the 611 ps that the 500 ps input budget leaves, less the uncertainty, the gate's setup and
the time by which the gate's clock arrives ahead of the registers' clock. With the whole insertion
delay below the gate about 200 ps remain, so the gate is placed next to the ingress column.

Clock tree
~~~~~~~~~~

Above the leaf buffers the clock runs on M6 and M7 only. Skew is at most 80 ps over every sink and
insertion delay at most 350 ps at ``SS_aged``. The SRAM clock pins are placed early within that
skew, because every input of the kit's SRAM models needs 50 ps of hold, 55 ps with the typical-view
derate. Clock transition is at most 50 ps and data transition at most 90 ps, SRAM inputs included.
The project's own scripts measure skew, insertion, clock layers, the gated share and the standby
ratio, and hand over a report of every clock net by layer with its worst transition.

Power
~~~~~

Signals use M1 to M7. The grid uses the M1 and M2 rails, M5 straps over the macros to reach their M4
supply pins, and a mesh on M8 and M9 with its pins on M9. Static IR drop is at most 2% of the supply
on each rail. At ``TT`` (0.70 V) that is 14 mV on VDD and 14 mV on VSS.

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

The macros draw 66 mA at 0.70 V, and 46 mA of it in the north row, which the mesh must feed through
the M5 straps over the row. The standard-cell power is taken from the ``workload`` run's activity at
``TT``. The macro powers are fixed values of the specification, not results of the kit's models.

Scan
~~~~

There are 16 scan chains, chain k from ``scan_in[k]`` to ``scan_out[k]``. Chain 0 holds the
``apb_pclk`` domain and chains 1 to 15 the core, balanced at about 630 flip-flops each and stitched
by placement. No chain mixes clocks, and no chain ends on the first stage of a synchronizer. The
scan outputs are tied low in the RTL until the chains are stitched in layout.

Size and targets
----------------

The estimate is about 9,500 flip-flops and 48,000 cells. LVT is the base flavour. SLVT is used only
where timing needs it and stays at or below 28% of the cells.

.. list-table::
   :header-rows: 1

   * - target
     - limit
     - measured by
   * - setup, hold, port budgets, transitions, IR drop, top signal layer
     - the locked limits
     - sign-off
   * - egress throughput with every link in credit
     - at least 460.8 Gb/s
     - testbench figure ``egress_gbps``
   * - ingress throughput at fanout one
     - at least 460.8 Gb/s
     - testbench figure ``ingress_gbps``
   * - lone cell, first beat in to first beat out
     - at most 20 cycles
     - testbench figure ``lone_cell_latency_cycles``
   * - skew, insertion delay
     - 80 ps, 350 ps
     - project script
   * - clock layers above the leaf buffers
     - M6 and M7
     - project script
   * - flip-flops behind a clock gate
     - at least 90%
     - project script
   * - standby standard-cell power
     - at most 15% of full load, at ``TT`` (at ``TT`` and ``SS_aged`` from release 1.3)
     - project script
   * - SLVT share
     - at most 28% of cells
     - project script
   * - outline and utilization
     - 1.5:1, 52% within one point
     - project script

Speed grade 1 GHz
-----------------

A second speed grade, ``mre_slice_1g``, runs ``clk`` at 1.000 ns in ``func`` for fabric links of up to
58.9 Gb/s. It has the function of release 1.1 and is laid out anew from the same RTL at the shorter
period. Its ports, pins, pin order and outline are those of the 900 MHz grade, so either grade takes
the same slot in the parent. Every target above holds for it, with the changes below.

.. list-table::
   :header-rows: 1

   * - item
     - 900 MHz grade
     - 1 GHz grade
   * - ``clk`` in ``func``
     - 1.111 ns
     - 1.000 ns
   * - APB crossing bound, one core period
     - 1,111 ps
     - 1,000 ps
   * - egress and ingress throughput
     - at least 460.8 Gb/s
     - at least 512.0 Gb/s
   * - macro power for IR drop (``fakeram_256x128``, ``fakeram_256x64``, ``fakeregfile_128x64``)
     - 4.0, 2.5 and 2.0 mW
     - 4.45, 2.78 and 2.23 mW
   * - outline
     - 1.5:1
     - 255.31 by 170.91 um, the 900 MHz outline exactly

The throughput is the same two copies every four cycles, 2 x 1024 bits x 1.0 GHz / 4 = 512.0 Gb/s, and
the testbench takes the rate from the clock period of the run. The macro powers are those of the
900 MHz grade scaled with the clock and rounded up. The APB clock, the shift clocks, the port budgets
outside the slice, uncertainty, transitions, skew, insertion, the trunk layers, SLVT share, gated
share, standby, utilization, IR drop and latency in cycles are unchanged.

Standby power is judged at ``TT`` for both grades, because the budget measures how much of the clocked
logic the gates stop at the conditions where full-load power is quoted. At 25 C leakage is a small part
of standby. At 100 C junction LVT and SLVT leakage are roughly 10 and 6 times higher, so the standby
ratio is also reported at ``SS_aged`` with the leakage of each flavour, and a figure over 15% there is
listed as a weakness of the layout. Release 1.3 judges it at both corners (Standby power at SS_aged).

Standby power at SS_aged
------------------------

Release 1.3 holds standby standard-cell power to 15% of full load at ``SS_aged`` (0.63 V, 100 C) as well
as at ``TT``, because idle fabric planes stay powered at the operating temperature. It comes in two
configurations, one for each grade, with the function, ports, pins, pin order and outline of release 1.1.

.. list-table::
   :header-rows: 1

   * - configuration
     - grade
     - start
     - change
   * - ``mre_slice_lp``
     - 900 MHz
     - the routed release 1.1
     - threshold flavours swapped
   * - ``mre_slice_1g_lp``
     - 1 GHz
     - a new layout of the grade in the same slot
     - bank inputs held with no traffic, then threshold flavours swapped

A swap changes a cell to its twin of another threshold flavour, which has the same footprint, pins and
wires. SLVT cells go back to LVT first, then LVT cells go to RVT, the most leakage saved for each
picosecond lost first. A cell is swapped only if every path through it keeps setup slack at
``SS_aged`` of at least 5% of the period (55.6 ps at 900 MHz, 50.0 ps at 1 GHz), with the derates,
uncertainty and extracted wires of the constraints, and a path already under that guard loses no
slack. The output net of a swapped cell, with any SRAM input on it, stays at or under 82.8 ps in the
flow's extraction and 90 ps on the sign-off's parasitics in ``func`` and ``shift``. Clock tree cells and
clock gates keep their cells, and hold stays met at ``SS_aged`` and FF in both modes.

In the 1 GHz configuration a bank pair's address and write data follow its owner only in a cycle in
which the owner uses the bank pair, and otherwise stay on writer 0's address and data. With no traffic
the bank inputs then stand still instead of following the rotation every cycle. A bank pair reads or
writes only with its chip enable high, so the change is invisible at the ports and in the memories'
contents.

The standby target is judged at both corners for the two configurations of release 1.3. Releases 1.0 to
1.2 keep their ``TT`` verdict, with the ratio at ``SS_aged`` reported.

Drop summary
------------

Release 1.4 adds one status bit, ``STATUS.DROP_SEEN``, so that software polling a slice learns from one
register read whether a cell or branch has been dropped since it last cleared the bit. The register
view and its use by software are given in the interface document (Drop summary).

The bit is one flip-flop in ``mre_registers``, clocked by the registers' gated clock. It is set by the
step of any of the seven drop counters and cleared by ``core_rst`` and by a ``STATUS`` write with bit 17
at 1, in the cycle in which the register block carries out the write. The set takes priority over the
clear. The register block now acknowledges a ``STATUS`` write without an error, and the write changes
no other bit. The bit adds no port.

In both grades the bit is added by ECO 2, which is made in metal only on the routed base of release 1.4
and uses about 45 of the spare cells below.

Spare cells
-----------

Release 1.4 builds both grades anew from one RTL, which is release 1.1's with the bank-input change of
release 1.3 (Standby power at SS_aged). About 1,450 spare cells are placed over the core with the
logic, and the threshold flavours are then swapped for standby power as in release 1.3. ECO 2 and
later fixes can then be made on the routed block in metal only.

The spares stand in groups of 14 LVT cells, 102 groups on the 900 MHz grade and 104 on the 1 GHz
grade. Each group contains:

* a scan flip-flop (SDFHx1),
* two inverters (INVx2) and two buffers (BUFx4),
* a NAND2, a NAND3, a NOR2 and a NOR3, each of x2 drive,
* an AOI21 and an OAI21,
* an XOR2 of x2 drive,
* a tie-high and a tie-low cell.

The gates have twice the usual drive because the nets of a metal fix run 10 to 30 um between groups.
The groups are placed on a staggered grid of about 24 um by 20.8 um, in which alternate lines are
offset by half a pitch. At least one group stands inside each placement region of the layout, which
are the ingress column, the egress column and the channel of each bank pair. Over the register block,
whose registers metal fixes change most, the grid is 10 um by 8.7 um. No row site lies more than about
15 um from a group.

In the register block, the request, state and event registers (``address``, ``write``,
``write_data``, ``state``, ``reject``, ``event_first`` and ``event_second``) are SDFHx3 and stay LVT in
the swap stage, so that a fix can read their outputs and keep their transitions within limits.

The name of every spare cell begins with ``spare_``. Every input of a group, the flip-flop's clock
included, is tied low by the group's tie-low cell, so an unused spare never switches and is in no scan
chain. The swap stage leaves the spares LVT. A spare cell that an ECO uses keeps its name.
