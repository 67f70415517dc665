mre_slice interface
===================

The slice takes cells on two ingress ports and sends their copies on two egress buses, all in
``clk``, with one credit input for each of its eight output links. Software configures it over an
APB3 slave in ``apb_pclk``. The order rule and the cycle budget behind the ports are in the
specification.

Speed grades
------------

The slice comes in two speed grades with the same ports, registers and behaviour in cycles. The
900 MHz grade (releases 1.0 and 1.1) runs ``clk`` at 1.111 ns and the 1 GHz grade (``mre_slice_1g``)
at 1.000 ns, with the function of release 1.1. The external budgets below are the same for both, so
the 1 GHz grade leaves 111 ps less inside the slice. The egress and ingress throughput rises with the
clock from 460.8 to 512.0 Gb/s, and a lone cell still leaves within 20 cycles. The APB clock stays at
100 MHz, and in ``func`` both grades need ``apb_pclk`` at no more than half the ``clk`` frequency.
Release 1.4 adds ``STATUS.DROP_SEEN`` to both grades (Drop summary).

Ports
-----

Input budgets are the external delay after the clock edge, and output budgets the external delay
that the outside needs before the next edge. Both count from the mean clock arrival at the port
registers, and the minimum is 0 ps. Every port is driven by, or loads, ``BUFx4_ASAP7_75t_R`` and
5 fF. Every data port is registered next to its pin, in and out.

.. list-table::
   :header-rows: 1

   * - port
     - width
     - dir
     - clock
     - edge
     - budget
     - meaning
   * - ``clk``
     - 1
     - in
     -
     - south
     -
     - core clock, 900 MHz in ``func`` (1 GHz in the 1 GHz grade), 100 MHz in ``shift``
   * - ``rst_n``
     - 1
     - in
     - ``clk``
     - south
     - 500 ps
     - core reset, active low, synchronous
   * - ``apb_pclk``
     - 1
     - in
     -
     - south
     -
     - APB clock, 100 MHz, asynchronous to ``clk``
   * - ``apb_presetn``
     - 1
     - in
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB reset, active low, synchronous
   * - ``scan_en``
     - 1
     - in
     - both
     - south
     - 500 ps, 4.0 ns in ``shift``
     - scan shift enable, 0 in ``func``
   * - ``scan_in``
     - 16
     - in
     - both
     - south
     - 500 ps, 4.0 ns in ``shift``
     - scan chain inputs, chain k at bit k, chain 0 in ``apb_pclk``
   * - ``scan_out``
     - 16
     - out
     - both
     - south
     - 500 ps, 4.0 ns in ``shift``
     - scan chain outputs, low in the RTL
   * - ``ing0_valid``
     - 1
     - in
     - ``clk``
     - west
     - 500 ps
     - port 0 beat valid
   * - ``ing0_sop``
     - 1
     - in
     - ``clk``
     - west
     - 500 ps
     - port 0 start of cell, high on beat 0
   * - ``ing0_data``
     - 256
     - in
     - ``clk``
     - west
     - 500 ps
     - port 0 beat
   * - ``ing0_ready``
     - 1
     - out
     - ``clk``
     - west
     - 500 ps
     - port 0 takes a beat in this cycle if valid
   * - ``ing1_valid``
     - 1
     - in
     - ``clk``
     - west
     - 500 ps
     - port 1 beat valid
   * - ``ing1_sop``
     - 1
     - in
     - ``clk``
     - west
     - 500 ps
     - port 1 start of cell
   * - ``ing1_data``
     - 256
     - in
     - ``clk``
     - west
     - 500 ps
     - port 1 beat
   * - ``ing1_ready``
     - 1
     - out
     - ``clk``
     - west
     - 500 ps
     - port 1 takes a beat in this cycle if valid
   * - ``egr0_valid``
     - 1
     - out
     - ``clk``
     - east
     - 555 ps
     - bus 0 beat valid
   * - ``egr0_sop``
     - 1
     - out
     - ``clk``
     - east
     - 555 ps
     - bus 0 start of copy, high on beat 0
   * - ``egr0_link``
     - 3
     - out
     - ``clk``
     - east
     - 555 ps
     - bus 0 output link of the copy
   * - ``egr0_data``
     - 256
     - out
     - ``clk``
     - east
     - 555 ps
     - bus 0 beat
   * - ``egr1_valid``
     - 1
     - out
     - ``clk``
     - east
     - 555 ps
     - bus 1 beat valid
   * - ``egr1_sop``
     - 1
     - out
     - ``clk``
     - east
     - 555 ps
     - bus 1 start of copy
   * - ``egr1_link``
     - 3
     - out
     - ``clk``
     - east
     - 555 ps
     - bus 1 output link of the copy
   * - ``egr1_data``
     - 256
     - out
     - ``clk``
     - east
     - 555 ps
     - bus 1 beat
   * - ``crd_return``
     - 8
     - in
     - ``clk``
     - east
     - 610 ps
     - one cell credit returned for link n in each cycle in which bit n is high
   * - ``apb_psel``
     - 1
     - in
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB select
   * - ``apb_penable``
     - 1
     - in
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB access phase
   * - ``apb_pwrite``
     - 1
     - in
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB write
   * - ``apb_paddr``
     - 12
     - in
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB byte address
   * - ``apb_pwdata``
     - 32
     - in
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB write data
   * - ``apb_prdata``
     - 32
     - out
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB read data
   * - ``apb_pready``
     - 1
     - out
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB access ends in this cycle
   * - ``apb_pslverr``
     - 1
     - out
     - ``apb_pclk``
     - south
     - 4.0 ns
     - APB error response, valid with ``apb_pready``

Ingress
-------

A beat is accepted at a rising edge of ``clk`` at which ``ingN_valid`` and ``ingN_ready`` are both
high. A cell is four beats, with ``ingN_sop`` high on beat 0 and low on beats 1 to 3. ``ingN_ready``
is a registered output and does not depend on ``ingN_valid`` in the same cycle.

Beat k of a cell is written into the buffer in the cycle after it is accepted, and only in a cycle
in which the port owns bank pair k. ``ingN_ready`` is therefore high only in the cycle before the
port owns the bank pair of its next beat, which is once in four cycles for each beat number. A
source that holds ``ingN_valid`` high with cell after cell is taken at one beat a cycle. If the
source leaves a gap inside a cell, the port keeps its place in the cell and takes the beat due when
it next owns that beat's bank pair, four cycles later.

``ingN_ready`` is low in these cases:

* during a core reset,
* while the ingress is disabled (``CTRL.INGRESS_EN`` = 0, the reset value),
* for beat 0 while the port has no prefetched buffer slot (the buffer is full, or its only free slot
  is the other port's).

A cell in progress when the ingress is disabled is neither dropped nor cut. Its remaining beats are
taken after the ingress is enabled again.

Cell header
~~~~~~~~~~~

The header is bits 23:0 of beat 0. Every other bit of the cell is payload and is carried unchanged.

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - multicast group, the index of the table entry
   * - 15:11
     - reserved, must be 0
   * - 23:16
     - CRC-8 over bits 15:0

The CRC-8 has the polynomial x^8 + x^2 + x + 1 (0x07), an initial value of 0, no reflection and no
final XOR. It is taken over bits 15:0 with bit 15 first, which equals the CRC-8 of the bytes [15:8]
then [7:0].

.. list-table::
   :header-rows: 1

   * - group
     - bits 15:0
     - CRC-8
     - bits 23:0
   * - 0x000
     - 0x0000
     - 0x00
     - 0x000000
   * - 0x001
     - 0x0001
     - 0x07
     - 0x070001
   * - 0x123
     - 0x0123
     - 0xFC
     - 0xFC0123
   * - 0x7FF
     - 0x07FF
     - 0x98
     - 0x9807FF

Checks and drops
~~~~~~~~~~~~~~~~

A cell is dropped and counted once, under the first reason in this order:

1. framing (``DROP_FRAMING``),
2. CRC mismatch (``DROP_CRC``),
3. non-zero reserved bits (``DROP_RESERVED``),
4. table parity error (``DROP_PARITY``),
5. no valid branch (``DROP_NO_BRANCH``),
6. two valid branches on one link (``DROP_SAME_LINK``).

Reasons 2 to 6 are counted after beat 3 of the cell is accepted. Framing has two cases. A beat
accepted without ``sop`` while beat 0 is due is discarded and counts one framing drop, so each such
beat counts. A beat accepted with ``sop`` while beat 1, 2 or 3 is due ends the cell being received,
which counts one framing drop. That ``sop`` beat is discarded too, and the port waits for beat 0
again. For example, a source that starts a new cell after beat 1 of the previous one counts one drop
for the cut cell and three more for beats 1 to 3 of the new cell, whose beat 0 was discarded.

A dropped cell sends no copy, and its buffer slot returns. ``IN_CELLS0`` and ``IN_CELLS1`` count the
cells whose four beats the port accepted, so after traffic has drained the sum of the two equals the
cells enqueued plus the drops for reasons 2 to 6.

Table entry
-----------

.. list-table::
   :header-rows: 1

   * - bits
     - field
   * - 10:0
     - branch 0 group
   * - 13:11
     - branch 0 link
   * - 14
     - branch 0 valid
   * - 25:15
     - branch 1 group
   * - 28:26
     - branch 1 link
   * - 29
     - branch 1 valid
   * - 30
     - reserved, written 0, not checked by the lookup
   * - 31
     - parity, makes the XOR of all 32 bits 0

Software computes and writes the parity bit. A lookup with a parity error drops the cell. One valid
branch selects the single set of its link, whichever branch it is. Two valid branches on different
links select the pair set of the two links, and each branch's group goes with its own link. The link
and group fields of a branch that is not valid are ignored. The table is not cleared by any reset,
and an entry that software has not written holds an unknown value.

.. list-table::
   :header-rows: 1

   * - entry
     - branch 0
     - branch 1
     - outcome
   * - 0x80007011
     - link 6, group 0x011
     - not valid
     - single set 6
   * - 0x3422D123
     - link 2, group 0x123
     - link 5, group 0x045
     - pair set (2,5), set 23
   * - 0x00007011
     - link 6, group 0x011
     - not valid
     - parity error

Egress
------

A copy is four beats on consecutive cycles with ``egrN_valid`` high, ``egrN_sop`` high on beat 0 and
``egrN_link`` constant. Beat 0 bits 23:0 are rewritten. Bits 10:0 hold the branch's group, bits
15:11 are 0, and bits 23:16 hold the CRC-8 of the new bits 15:0. All other bits are the stored beats
unchanged. ``egrN_sop`` is low while ``egrN_valid`` is low, and ``egrN_link`` and ``egrN_data`` have
no meaning then.

Each bus starts one copy in four cycles at most, and the two buses start copies in different cycles.
Back-to-back copies on one bus keep ``egrN_valid`` high. Either bus can carry any link. Copies for
one link never overlap in time, and their order is the order of their beat 0. There is no egress
ready.

Credits
~~~~~~~

Each link has a cell credit counter that core reset sets to 0. Each cycle in which ``rst_n`` and
``crd_return[n]`` are both high adds one credit to link n, and each copy sent on link n takes one.
No copy is started for a link without a credit, so no copy leaves after a core reset until credits
are returned. A link never holds more than 63 credits, which the parent must ensure. The slice does
not detect an overflow. ``crd_return`` is ignored while ``rst_n`` is low, and counts from the first
cycle in which ``rst_n`` is high, while the rest of the core is still leaving reset.

Order
~~~~~

The copies of each link follow the order rule in the specification (Queues, stamps and arbitration).
A pair cell is sent to both of its links, in either order. A link that is disabled sends no copy of a
branch that is owed at a head in a cycle in which the link is disabled, whether the branch reached
the head before or after the link was disabled, and even if the link is enabled again before the
branch is dropped. Such a branch is dropped and counted in ``DROP_LINK_DISABLED`` within 256 ``clk``
cycles of the first such cycle.

Registers
---------

Registers are 32 bits wide and word aligned. An access with ``apb_paddr[1:0]`` not 0 is to an
unmapped address.

.. list-table::
   :header-rows: 1

   * - address
     - name
     - access
     - reset
     - contents
   * - 0x000
     - ``ID``
     - RO
     - 0x4D524501
     - constant
   * - 0x004
     - ``CTRL``
     - RW
     - 0x00000000
     - bit 0 ``INGRESS_EN``, bit 1 ``TBL_AUTO_INC`` (release 1.1)
   * - 0x008
     - ``LINK_EN``
     - RW
     - 0x000000FF
     - bits 7:0, bit n enables link n
   * - 0x00C
     - ``STATUS``
     - RO, bit 17 W1C
     - 0x00010100 when idle
     - bits 8:0 ``FREE_COUNT``, bit 16 ``QUEUES_EMPTY``, bit 17 ``DROP_SEEN`` (release 1.4)
   * - 0x010
     - ``TBL_INDEX``
     - RW
     - 0x00000000
     - bits 10:0, table entry index
   * - 0x014
     - ``TBL_DATA``
     - RW
     - none
     - a write stores ``apb_pwdata`` as entry[``TBL_INDEX``], and a read returns that entry; with
       ``TBL_AUTO_INC`` at 1 the access then steps ``TBL_INDEX``
   * - 0x100
     - ``IN_CELLS0``
     - RO
     - 0
     - cells whose four beats port 0 accepted
   * - 0x104
     - ``IN_CELLS1``
     - RO
     - 0
     - cells whose four beats port 1 accepted
   * - 0x108
     - ``DROP_FRAMING``
     - RO
     - 0
     - framing drops of both ports
   * - 0x10C
     - ``DROP_CRC``
     - RO
     - 0
     - CRC drops
   * - 0x110
     - ``DROP_RESERVED``
     - RO
     - 0
     - reserved-bit drops
   * - 0x114
     - ``DROP_PARITY``
     - RO
     - 0
     - table parity drops
   * - 0x118
     - ``DROP_NO_BRANCH``
     - RO
     - 0
     - drops for an entry with no valid branch
   * - 0x11C
     - ``DROP_SAME_LINK``
     - RO
     - 0
     - drops for two branches on one link
   * - 0x120
     - ``DROP_LINK_DISABLED``
     - RO
     - 0
     - branches dropped at a head for a disabled link
   * - 0x140 + 4n
     - ``COPIES_n`` (n = 0 to 7)
     - RO
     - 0
     - copies sent on link n

Unused bits read 0, and writes to them are ignored. ``FREE_COUNT`` counts free buffer slots and
reads 256 when the slice is idle. ``QUEUES_EMPTY`` is 1 when no queue holds a cell. ``DROP_SEEN`` is
1 when a drop counter has stepped since the bit was last cleared. Counters are 32 bits, wrap, and are
cleared by core reset only. A ``TBL_DATA`` read returns the 32 stored bits without a parity check.

An access to an unmapped address, or a write to an RO register, ends with ``apb_pslverr`` = 1 and
has no effect. A write to ``STATUS`` ends without an error and changes ``DROP_SEEN`` only.

Table auto-increment
~~~~~~~~~~~~~~~~~~~~

Release 1.1 adds ``CTRL.TBL_AUTO_INC`` so that software can load or read the table as a run of
``TBL_DATA`` accesses after one ``TBL_INDEX`` write. Release 1.0 lacks it: there bit 1 of ``CTRL``
reads 0, a write to it is ignored, and ``TBL_INDEX`` is never changed by a ``TBL_DATA`` access.
Software can tell the two releases apart by writing 1 to the bit and reading it back. ``ID`` is the
same in both.

With ``TBL_AUTO_INC`` at 0, a ``TBL_DATA`` access leaves ``TBL_INDEX`` as it was, as in 1.0. With
the bit at 1, a ``TBL_DATA`` read or write that ends without an error sets ``TBL_INDEX`` to
``TBL_INDEX`` + 1 as it ends, and index 2,047 steps to 0. The access itself uses the index from
before the step, and the step has taken effect by the cycle in which ``apb_pready`` is high, so the
next access sees the new index. A ``TBL_DATA`` access that ends with ``apb_pslverr`` = 1 leaves
``TBL_INDEX`` as it was, including one refused around a core reset. Accesses to other registers
never step the index.

A core reset clears ``TBL_AUTO_INC`` with ``INGRESS_EN`` and sets ``TBL_INDEX`` to 0, so software
that was loading the table with auto-increment must set the bit and the index again after the reset.
``apb_pready`` stays low for several ``apb_pclk`` cycles while the core answers, and is high only in
the last cycle of an access. While the core is out of reset an access ends within 20 ``apb_pclk``
cycles, counted from its setup cycle to the cycle with ``apb_pready``, both included.
``apb_prdata``, ``apb_pready`` and ``apb_pslverr`` are registered. ``apb_prdata`` has no meaning for
a write or for an access that ends with an error.

Drop summary
~~~~~~~~~~~~

Release 1.4 adds ``STATUS.DROP_SEEN``, a sticky bit that tells software polling a slice whether a cell
or branch has been dropped since the bit was last cleared. The bit is set in each cycle in which any
of the seven drop counters steps (``DROP_FRAMING``, ``DROP_CRC``, ``DROP_RESERVED``, ``DROP_PARITY``,
``DROP_NO_BRANCH``, ``DROP_SAME_LINK`` and ``DROP_LINK_DISABLED``). It is cleared by a core reset and
by a write to ``STATUS`` with bit 17 at 1. A write with bit 17 at 0 leaves it as it was. A counter
step in the cycle in which the core carries out a clearing write leaves the bit set, so no drop is
missed.

A write to ``STATUS`` ends without ``apb_pslverr`` and changes no other bit. ``FREE_COUNT`` and
``QUEUES_EMPTY`` stay read-only status, and the values written to them are ignored. Up to release 1.3
``STATUS`` is read-only, bit 17 reads 0, and a write to ``STATUS`` ends with ``apb_pslverr`` = 1 and has
no effect. Software that never writes ``STATUS`` sees no change. Software that wrote ``STATUS`` and
relied on the error response must be changed.

Software that polls a slice reads ``STATUS``. When ``DROP_SEEN`` is 1 it reads the drop counters it
needs and then writes 0x00020000 to ``STATUS`` to clear the bit. A drop in the cycle of the clearing
write leaves the bit set for the next poll, and a drop that lands between the read and the clear is
still counted in its counter, so such a read and clear sequence never loses a drop. A ``STATUS`` read
takes the usual handshake latency, so the bit is a sticky summary of drops and does not mark the cycle
of any one of them.

Resets
------

At power-up both resets must be asserted, and they may be released in either order. The core reset
follows ``rst_n`` through the reset register tree. It is asserted three ``clk`` edges after ``rst_n`` is
first sampled low, and the last edge at which the core registers are reset is the fifth after ``rst_n``
is first sampled high (the sixth after it rises), because a stretch makes even a one-cycle pulse last
four cycles. Its minimum length is in the integration notes.

Core reset alone
~~~~~~~~~~~~~~~~

A core reset empties the queues, fills the free map, clears every counter and ``STATUS.DROP_SEEN``,
sets every link's credits to 0 and sets ``CTRL`` to 0, ``LINK_EN`` to 0xFF and ``TBL_INDEX`` to 0. The
table keeps its contents. ``ingN_ready`` is low during the reset and stays low until software sets
``CTRL.INGRESS_EN``, and a cell in progress at an ingress port is lost without being counted. A copy
in flight on an egress bus is cut, and ``egrN_valid`` is low from the cycle after the reset begins
until its end. ``crd_return`` is ignored while ``rst_n`` is low (see Credits).

The APB slave keeps running. Each core reset raises a reset notice to the bridge, which the core
holds until the bridge acknowledges it, so even the shortest core reset is seen. The bridge's
core-ready flag falls within three ``apb_pclk`` cycles after the core reset begins, and rises three
``apb_pclk`` cycles after the notice and its acknowledge have both fallen, which is never earlier
than six ``apb_pclk`` cycles after the reset begins, nor earlier than three after it ends. When a
core reset begins before the flag has risen after an earlier one, the six cycles count from the
earlier reset. An access that begins after the core reset begins and before the flag rises ends with
``apb_pslverr`` = 1 and has no effect. An access begins at the ``apb_pclk`` edge that samples its
access phase. The core refuses an access that the bridge passed on just before its flag fell, for as
long as the notice or its acknowledge is high.

An access in flight when a core reset begins ends with either response. It is never carried out
after the reset, so a table write in flight leaves at its index either the old or the new entry.

APB reset alone
~~~~~~~~~~~~~~~

An APB reset returns the slave to idle and drops any request. The core registers, the counters, the
table and the traffic are not affected. The core-ready flag is low during the APB reset and rises
three ``apb_pclk`` cycles after the reset ends, so an access that begins in the first cycle after an
APB reset ends with ``apb_pslverr`` = 1 and has no effect. A write in flight when the APB reset came
may or may not have taken effect.

Requests that meet
------------------

.. list-table::
   :header-rows: 1

   * - requests
     - outcome
   * - two ports enqueue to one queue in one cycle
     - Cannot occur, because the ports enqueue in different phases. The queue manager would order port
       0 first.
   * - two cells from different ports with the same stamp
     - Cannot occur, because the ports accept beat 3 in different phases.
   * - a ``TBL_DATA`` write and a lookup of the same entry
     - The lookup sees either the old or the new entry, whole, and the order is free for a cell whose
       beat 0 is accepted during the access. A cell whose beat 0 is accepted after ``apb_pready`` of
       the write uses the new entry. The other entry of the same word is never disturbed.
   * - enqueue and dequeue of one queue in one cycle
     - Both take effect. When the queue held one cell, the new cell becomes the head.
   * - a release and an allocation in one cycle
     - They never name the same slot, because a slot being released is owned. A released slot can be
       prefetched from the next cycle.
   * - several releases in one cycle
     - All are accepted.
   * - one free slot and both writers waiting
     - The slot goes to the writers in turn, and never to both.
   * - a grant and a ``LINK_EN`` write that disables its link
     - The order is free. A copy whose grant came first is sent whole and counted. No copy starts on
       the link after ``apb_pready`` of the write.
   * - a ``LINK_EN`` write that enables a link again
     - Branches that reach a head from then on are granted. A branch that was owed at a head while the
       link was disabled is dropped, also when its drop comes after the write.
   * - a branch for a disabled link reaches a head while the other branch's read is in progress
     - The branch is dropped and counted, and the read of the other branch releases the slot.
   * - a credit return and a grant of one link in one cycle
     - Both take effect, and the count is unchanged.
   * - several links eligible for one bus slot
     - Round robin, starting at the link after the one last granted.
   * - a ``CTRL`` write between two ``TBL_DATA`` accesses
     - APB accesses are carried out one at a time, in order. The write takes effect before the next
       access begins, so that access steps the index only if the write left ``TBL_AUTO_INC`` at 1.
       A write of ``CTRL`` also sets ``INGRESS_EN`` from bit 0.
   * - a ``TBL_INDEX`` write after a stepping ``TBL_DATA`` access
     - The written value stands. The step took effect when the earlier access ended, and the write,
       which comes later, replaces the stepped index.
   * - a ``TBL_INDEX`` read after a stepping ``TBL_DATA`` access
     - Returns the stepped index. A read of ``TBL_INDEX`` never steps it.
   * - a core reset alone in the middle of a load with auto-increment
     - The access in flight ends as in Core reset alone below, and is never carried out after the
       reset. After the reset ``CTRL`` reads 0 (``TBL_AUTO_INC`` and ``INGRESS_EN`` cleared) and
       ``TBL_INDEX`` reads 0. A ``TBL_DATA`` access that begins before the core-ready flag rises ends
       with ``apb_pslverr`` = 1 and leaves the index at 0. Entries written before the reset are kept.
   * - a ``CTRL`` write during traffic
     - Clearing ``INGRESS_EN`` lowers ready at a cycle that the testbench cannot predict. A cell in
       progress waits and is completed after the next enable.
   * - a counter read and an increment of that counter
     - The read returns the value before or after the increment, and the order is free.
   * - a ``STATUS`` read and a drop counter step
     - The read returns ``DROP_SEEN`` as it was before or after the step, and the order is free.
   * - a drop counter step and a ``STATUS`` write that clears ``DROP_SEEN``
     - A step in the cycle in which the core carries out the write leaves the bit set, as does any
       later step. After a step in an earlier cycle the write clears the bit, and the drop stays in
       its counter.
   * - an APB access and a core reset
     - As in Core reset alone above.
   * - an APB access and an APB reset
     - As in APB reset alone above.
