mre_slice design review
=======================

The plan was reviewed against the requirements before design work began, by working concrete cases
through it and recomputing its budgets. Each finding below is a fault shown with its failing case.
A serious finding breaks the function or a target, and a minor one leaves a figure or rule of the
plan wrong or unstated. Every fix is in the specification, and each finding has the test or run
that covers it. A later change to the architecture is reviewed in the same way and added here.

.. list-table::
   :header-rows: 1
   :widths: 6 8 30 28 28

   * - id
     - severity
     - failing case
     - fix
     - covered by
   * - DR-1
     - serious
     - The buffer is full and both ports wait when one slot is released. Writer 0 takes the lowest
       free slot and writer 1 the highest, which is the same slot, so two cells are written into it
       and it is later released twice.
     - Writer 1 searches with writer 0's slot masked out, and a single free slot goes to the writers
       in turn.
     - Testbench run ``full_buffer``, with both ports waiting, slots released one at a time and every
       copy compared with its cell. ``model/cell_life.m`` asserts that no slot is owned twice.
   * - DR-2
     - serious
     - Lookup drops and disabled-link drops start no read, so their slots never return. With link 6
       disabled at fanout one, all 256 slots are lost in about 4,100 cycles and both ports stall.
     - Three release sources (the last read, an ingress drop after the beats are written, a head
       drop with no read in progress), all accepted in one cycle.
     - Testbench run ``link_disable``, with a link disabled for 10,000 cycles of traffic and the free
       count back at 256 after draining. Testbench run ``table``, with 1,000 cells that meet table
       errors and the same check. ``model/cell_life.m`` asserts that no slot is lost.
   * - DR-3
     - serious
     - A synchronous reset does not reach registers behind closed unit clock gates, which hold 90% of
       the flip-flops. At power-up ``egrN_valid`` can be unknown, and a core reset of a quiet slice
       leaves the ingress enabled and the counters uncleared.
     - Every clock gate is open while the core reset is asserted, the reset register tree runs on the
       ungated clock, and the reset is held at least four cycles.
     - The own check ``own_xcheck``, a four-state simulation of the final netlist from X in which no
       control output is unknown after reset. Testbench
       run ``core_reset``, with a reset of the idle, gated slice followed by register reads.
   * - DR-4
     - serious
     - A core reset alone clears link credits that the transmit queues never return, so a link can
       stay without credit for good and its pair queues fill the buffer. A copy cut by the reset
       leaves a fragment downstream.
     - Credits reset to 0 and ``crd_return`` is ignored while ``rst_n`` is low. The integration notes
       require the transmit queues to be reset with the slice and to return their full depth
       afterwards.
     - Testbench run ``core_reset``, with a reset in mid-traffic during which the testbench's
       transmit-queue model resets with the slice, after which traffic to every link resumes with no
       credit lost or gained.
   * - DR-5
     - serious
     - A short core reset during an APB table write clears the index, and the request, still high,
       is carried out again after the reset at index 0, which corrupts group 0. The bridge can miss
       a reset pulse of 3 ns, and an access just after a reset has no defined outcome.
     - The core side leaves reset waiting for the request to fall and answers a request that is
       already high with an error and no effect. A synchronized core-ready flag, low until three
       ``apb_pclk`` cycles after the reset, refuses every access in that window with
       ``apb_pslverr``. The core holds its reset indication until the bridge has seen it.
     - Testbench run ``core_reset``, with a four-cycle reset in the middle of a table write and the
       whole table read back. Testbench runs ``core_reset`` and ``apb_reset``, each with an access in
       the first ``apb_pclk`` cycle after the reset ends and its outcome checked.
   * - DR-6
     - serious
     - After a pair cell's first grant its head waits for the second link, which delays the first
       link's later cells in that queue, so the links do not emulate an output-queued switch.
     - The specification states the required order, the oldest head among the queues that still
       owe the link, one head for each queue. The reference model follows that order.
     - Testbench run ``order``, with mixed single and pair traffic checked against the reference
       model. ``model/queue_pipeline.m``.
   * - DR-7
     - serious
     - Utilization sized from the synthesized area reads 54 to 59% once scan, taps, the clock tree
       and repair are added.
     - Utilization is 52%, within one point, on the routed design, and the outline is derived from
       the first placed run with that growth added.
     - The CI floorplan check (``check_floorplan``) on the placed design, and the own check
       ``own_outline`` on the routed design: 51.30% in run r9 (``runs/005_physical_closure.rst``).
   * - DR-8
     - serious
     - With the read buses passing through the channels, the cut between bank pairs 1 and 2 needs
       1,024 horizontal nets over the macros, where M6 alone offers about 980 usable tracks.
     - The write buses cross the macro row on M6 (512 nets). Each bank pair's read data leaves down
       its own channel to the read selection at the east end of the south band.
     - Global route of every placed run, recorded in ``runs/002_floorplan_congestion.rst`` and
       ``runs/005_physical_closure.rst``. Open: 3 tracks remain in run r9, with lowered reserves.
   * - DR-9
     - minor
     - The latency table's minimum of 11 cycles cannot be reached, because a lone cell always waits
       one cycle for a reader, and wake-up from standby was not counted.
     - The table gives 12 to 15 cycles, and each gate is enabled one cycle ahead so that wake-up
       costs nothing. The read data register in the channels makes the built path 13 to 16 cycles.
     - Testbench run ``latency``, figure ``lone_cell_latency_cycles``, the worst over both ports and
       every phase, each cell after an idle period.
   * - DR-10
     - minor
     - A stamp taken at beat 0 lets a later cell that aligned faster enter a queue ahead of an
       earlier one.
     - The stamp is taken in the cycle in which beat 3 is accepted, so queue order equals stamp
       order.
     - An assertion in ``model/queue_pipeline.m`` and in every testbench run that each queue is in
       stamp order.
   * - DR-11
     - minor
     - The freshness rule limits one link to a grant every six cycles, so 460.8 Gb/s needs at least
       three loaded links, and the throughput figures need a stated workload.
     - The workloads are stated. Egress is measured with mixed fanout over all eight links, and
       ingress with fanout one spread over the eight links.
     - Testbench runs ``workload`` (figure ``egress_gbps``) and ``fanout_one`` (figure
       ``ingress_gbps``).
   * - DR-12
     - minor
     - A CRC mismatch or an ``sop`` in mid-cell had no drop action, so a corrupted header could be
       copied to the wrong links, or two cells spliced into one slot.
     - CRC, reserved-bit and framing errors drop and count the cell and return its slot, and the
       port takes the next cell from the next ``sop``.
     - Testbench run ``errors``, with each kind of error in mid-traffic and the counters read back.
   * - DR-13
     - minor
     - The stamp width moves the cell count by only about 2%, so it cannot bring a size estimate
       that is further off any nearer.
     - W is set between 14 and 18 toward 48,000 cells, and the planned size is then corrected to the
       synthesized count, with no logic added or removed.
     - The record of the first synthesis in ``runs/``, with the chosen W.
   * - DR-14
     - serious
     - The transmit queues leave reset with ``rst_n`` and return credits at once, but the credit
       counters stay in reset until the sixth edge after ``rst_n`` rises. The first pulses are lost,
       nothing resends them, and a shallow transmit queue can leave its link without credit until the
       next reset.
     - The credit counters are reset from their own register next to the ``rst_n`` pin, one edge
       after ``rst_n``, so every pulse in a cycle with ``rst_n`` high counts and the credit loop
       keeps its latency. Their clock gate opens for that reset.
     - Testbench run ``reset_credits``, with the transmit-queue model returning its whole depth from
       the first cycle after ``rst_n`` rises, after resets of one and of many cycles, and every link
       then sending exactly its depth of copies.
   * - DR-15
     - serious
     - The bridge echoed the core's ready level from its synchronizer output, one register ahead of
       its own core-ready flag. An access that the flag still allowed reached the core after the core
       had taken the echo as seen, so the first write after a short core reset went to index 0 and
       ended without error. Two resets close together could also pass as one.
     - A reset notice set by every core reset and held until the bridge acknowledges it. The bridge
       drops its flag at the edge that raises the acknowledge, and the core refuses every request
       while the notice or the acknowledge is high.
     - Testbench run ``reset_race``, with a one-cycle ``rst_n`` pulse at each ``clk`` phase within an
       ``apb_pclk`` period and a table write or read starting zero to five ``apb_pclk`` cycles later,
       each refused, with ``TBL_INDEX`` and the table read back.
   * - DR-16
     - serious
     - The 1 GHz grade sends two copies every four cycles, but the testbench turns copies into Gb/s at
       a fixed 0.9 GHz, so it prints 460.8 Gb/s and fails the grade's 512.0 Gb/s goals.
     - The grade's testbench carries one further patch that takes the rate from the clock period of
       the run and changes nothing else. At 1.111 ns it still prints 460.8 Gb/s.
     - Testbench runs ``workload`` and ``fanout_one`` of the grade at 1.000 ns (512.0 Gb/s), and of
       the 900 MHz configurations unchanged.
   * - DR-17
     - serious
     - Standby is judged at ``TT``, where SLVT leakage is small, so the standby budget never counts
       SLVT against the 1 GHz grade's timing. At 100 C the 900 MHz layout's standby is estimated
       near 18% of full load.
     - The specification states the corner (``TT``, as released) and its reason, and the ratio is
       also reported at ``SS_aged`` with each flavour's leakage, for the 1.1 layout and the grade. A
       figure over 15% there is listed as a weakness. SLVT is spent path by path.
     - The own standby check at ``TT`` (target) and at ``SS_aged`` (report) on the 1.1 and 1 GHz
       layouts.
   * - DR-18
     - minor
     - The outline goal bounds the area from above only, so a smaller or reshaped die would pass
       while the grade must take the 900 MHz slot.
     - The grade's limits bound the die area from both sides, and its sign-off holds ports, pins,
       pin order and outline as frozen against the routed 900 MHz database.
     - Goal ``die_area_um2`` and the frozen check of ``mre_slice_1g``, and ``make grade1g_footprint``
       on the two abstracts.
   * - DR-19
     - minor
     - The APB crossing is bounded to one 900 MHz period, 1,111 ps. Copied into the grade, the bound
       would be 111 ps looser than its reason.
     - The grade's functional constraints bound the crossing to one core period, 1,000 ps. They are
       written from the 900 MHz constraints by a script that changes only the period and the bound.
     - The grade's constraints, their check against the derivation in CI, and the sign-off's
       constraint and slack checks.
   * - DR-20
     - minor
     - The outline is fixed and the routed design may reach 53% of the core, which leaves about
       690 um2, 10% of the standard-cell area, for resynthesis, buffering and hold repair.
     - The cell area is compared with that room at the first placement, before routing.
     - The grade's run record (placement and routed utilization) and the own outline check.
   * - DR-21
     - serious
     - The plan held the dynamic power of both runs fixed and set leakage limits of 0.47 and
       0.44 mW. A swap also cuts internal energy, mostly the clock energy of gated flip-flops, which
       counts in the workload only, so the leakage that fits falls to about 440 and 400 uW.
     - Each step is judged by the ratio itself, from power runs of both workloads on the changed
       netlist and its parasitics, and the needed cut is stated from those runs.
     - The own standby check at ``SS_aged`` and ``TT`` on each 1.3 layout, and the table of ratio
       against swaps in the standby run record.
   * - DR-22
     - serious
     - On the 1 GHz grade, every LVT cell in RVT with SLVT kept leaves about 394 uW of leakage
       against about 400 uW that fits, while the guard bars the cells of six path groups, the tree and
       the gates. Dynamic idle power is already 12.9% of dynamic full-load power.
     - The idle and workload power are split by class and a dry run of the guard is summed first,
       and these choose each grade's levers. Idle dynamic power is worked at its cause, by a new
       layout of the grade in the same slot where needed, with swaps after it.
     - The breakdown and dry run in the standby run record, and the grade's standby at ``SS_aged``.
   * - DR-23
     - serious
     - A swap raises output transition by about 22%, and the worst data nets sit at 81.3 and
       81.8 ps, so a net above about 74 ps goes over 90 ps when its driver goes to RVT. Ranking by
       leakage saved puts large buffers first, which drive the long bus and scan enable nets.
     - A swap is kept only if its output net and any SRAM input pin on it stay at or under 82.8 ps
       in the flow's extraction and 90 ps on the sign-off's parasitics, in both modes.
     - The sign-off's electrical check in both modes, and the swap stage's count of swaps taken back
       for transition.
   * - DR-24
     - serious
     - The swap stage spends slack down to its guard, and ECO 2 taps the event registers that start
       the counter paths; a tap of 1.4 to 3.2 fF on an RVT SDFHx1 output costs 8 to 24 ps and 13 ps of
       transition per fF, and a metal-only change can neither resize nor buffer with new cells.
     - The guard binds the swap stage only. Taps go through spare buffers beside the source when far,
       loaded or read twice, spare groups stand in the register block on a finer grid, and the
       register block's request, state and event registers are SDFHx3 and stay LVT in the bases.
     - The sign-off's slack check on both ECO layouts, and ``make eco2_paths`` (the worst setup and
       hold from every tapped register and into every pin where the change ends, before and after),
       in the spare and ECO 2 run record.
   * - DR-25
     - serious
     - The router moves neighbours and clock trunks whatever their wire type, the flow's top routing
       layer is M7, and ECO 1's route step takes the fill out, so held layers M6 to M9 and kept base
       layers would fail.
     - Only the touched nets are routed, on M2 to M5, in a session in which every other net's wiring
       is special and fixed, and their wires are spliced back into the base; the fill stays.
     - The frozen check's base layers and layers M6 to M9 and V5 to V9, and the goal on rerouted nets
       (94 and 91 against 95), on both ECO layouts.
   * - DR-26
     - serious
     - Spare flip-flops with tied clocks stop the scan stitcher and fail the floorplan and flow checks.
     - Spares carry the prefix ``spare_`` and are created after stitching; the scan, floorplan and flow
       checks and every own check pass over free spares and say so; the gated share counts spare
       flip-flops as not gated.
     - CI's floorplan and flow checks with their bad cases, and the own checks on the four new layouts.
   * - DR-27
     - serious
     - ECO 1's bench writes random data to ``STATUS`` and expects an error, and requires bits 31:17 at 0
       while drops occur; on ECO 2's RTL these fail.
     - The ECO 2 bench patch computes ``DROP_SEEN`` in the model with the same-cycle rule, takes
       ``STATUS`` out of the read-only list with a check that a write changes no other bit, and compares
       bit 17 in the busy-status check. Its new test fails on release 1.3's RTL.
     - The sign-off's bench on both ECO configurations, and ``make eco2_bench_bad`` in CI.
   * - DR-28
     - minor
     - The ECO's new clock leaf is held to 50 ps, and the worst clock transitions stand near 46 ps.
     - The leaf is chosen with room under 40 ps and held to 46 ps on the router's extraction.
     - The ECO route session's clock check, the own clock report and the sign-off's electrical check on
       both ECO layouts.
   * - DR-29
     - minor
     - The planned 15 to 20 gates hold only if new gates are fed from the base's own nets.
     - The change is mapped from the base's register outputs as ECO 1 was; it takes 30 gates and a
       flip-flop, with buffers and inverters for taps and long nets.
     - The ECO stage's mapping report (each spare used, its kind and distance), in the run record.
   * - DR-30
     - minor
     - Guides fence other cells out, so a placer's grid of spares misses the columns and channels.
     - Spare groups are created inside each region and guide that the grid leaves without one.
     - The own spare report: groups in each region and unit, and the farthest row site from a group.
   * - DR-31
     - minor
     - Near the APB pins the nearest chain may be an ``apb_pclk`` chain, and a chain one longer than the
       rest breaks the balance.
     - The ECO's flip-flop joins a ``clk`` chain of the shortest length, between two neighbouring
       flip-flops near it.
     - The own scan shift check through every chain on both ECO layouts.
