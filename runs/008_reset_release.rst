Reset release: credits and the core-ready handshake
===================================================

Two findings on the plan, DR-14 and DR-15 in ``doc/design_review.rst``, changed the RTL after the freeze.
Both were first written as testbench runs and seen failing on the design as it stood; the fix then went in
at the cause, the layout was rebuilt from the committed files, and the whole sign-off ran on it.

Causes and fixes
----------------

DR-14, credits after reset. The transmit queues leave reset with ``rst_n`` and may return their whole depth
on ``crd_return`` from the first cycle after ``rst_n`` rises. The credit counters took the core reset,
which reaches them at the sixth ``clk`` edge after ``rst_n`` rises, so the pulses of the first cycles were
lost and nothing resends a credit. Run ``reset_credits`` (the transmit-queue model returns its depth from
the first cycle with ``rst_n`` high, after resets of one and of many cycles, and each link must then send
exactly its depth of copies) failed on the old RTL: the credits of the first six cycles were missing. The
counters now take their own reset, ``rst_n`` registered once beside the pin, so every pulse in a cycle
with ``rst_n`` high counts; the captured ``crd_return`` is no longer reset, and the link arbiters' clock
gate opens for that reset. The credit loop keeps its latency.

DR-15, accesses that race a short core reset. The bridge echoed the core's ready level from its
synchronizer output one register ahead of its own core-ready flag, so an access decided on the stale flag
reached the core after the core had taken the echo as seen. Run ``reset_race`` (a one-cycle ``rst_n`` pulse
at each ``clk`` phase within an ``apb_pclk`` period, and a table write or read starting zero to five
``apb_pclk`` cycles later, each of which must end in ``apb_pslverr`` with no effect) failed on the old RTL:
132 of the 216 racing accesses were taken, 99 of them writes that landed in group 0. The core now holds a
reset notice from every core reset until the bridge acknowledges it through a synchronizer, and refuses
every request while the notice or the synchronized acknowledge is high; the bridge drops its flag at the
edge that raises the acknowledge and raises it again only two ``apb_pclk`` cycles after both have fallen.
The new crossing pair is listed under ``[[crossing]]`` in ``signoff/mre_slice.toml``.

The two runs share the sign-off bench entry ``reset_release``, since the design check takes at most twelve
runs; each stays runnable alone. The bench also checks since then where the core reset enters and ends at
the ports (ready and egress valid fall by the fourth edge after ``rst_n`` falls, and the first beat and
copy keep the phase that follows the sixth edge after ``rst_n`` rises), which a copy of the RTL without
the reset stretch failed.

The stock flow kept its old floorplan for a new netlist; the netlist copy now clears its later stages, so
``make final`` rebuilt every stage from the new synthesis.

Layout and sign-off, run r15
----------------------------

``make final views`` rebuilt the kit, the netlist and the layout from the committed files, at eight router
threads; ``signoff run signoff/mre_slice.toml -j 8 --record`` then signed it off in 35 minutes, and
``make own_checks`` ran on the same layout, with all six own checks passing. The figures went to
``runs/signoff.csv``. Synthesis gave 34,397 cells (34,422 before), 7,153 of them flip-flops; the layout
holds 52,394 standard cells (53,936 before) at 51.15% utilization, and the router ended with 0 violations.

.. code-block:: text

   PASS  crossings    5 of 5 items passed, 265 s
   PASS  slack        36 of 36 items passed, 369 s
   PASS  coverage     3 of 3 items passed, 792 s
   PASS  bench        16 of 16 items passed, 928 s
   PASS  gatesim      24 of 24 items passed, 1644 s
   PASS  drc          3 of 3 items passed, 2083 s
   PASS  mutants      2 of 2 items passed, 2120 s
           note: survivor 95 (control): rtl/mre_registers.sv:275: registers.fresh stuck at 1 in
           'assign clock_enable = ...', in the logic of registers.clock_enable
   SIGNOFF PASS mre_slice: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

.. list-table::
   :header-rows: 1

   * - figure
     - signoff-r13
     - signoff-r15
     - bound
   * - setup slack, worst (``func``, ``SS_aged``)
     - +120.6 ps
     - +88.4 ps (``registers.counter[0]`` to ``registers.counter[31]``)
     - >= 0
   * - hold slack at ``SS_aged`` and FF
     - +28.8 ps, +6.3 ps
     - +26.6 ps, +7.7 ps (``scan_in[8]`` to ``stamp_now[11]``, scan input)
     - >= 0
   * - clock latency, skew and pin slew (sign-off's own figures, registers only)
     - 250.3, 31.1, 27.9 ps
     - 249.2, 31.4, 27.7 ps
     -
   * - power of the workload at TT
     - 87.8 mW (76.0 in the macros)
     - 87.2 mW (75.8 in the macros)
     -
   * - static IR drop, worst rail
     - 1.19%
     - 1.18% (8.3 mV)
     - 2%
   * - DRC markers judged
     - 0
     - 0 (73,417 in 12 rules that stock blocks break too, not judged)
     - 0
   * - line and branch coverage
     - not in the record
     - 98.2%, 98.2%
     - 90%
   * - mutants caught, all and control
     - not in the record
     - 100% (30 of 30), 95% (19 of 20)
     - 85%, 70%
   * - clock skew and insertion at ``SS_aged`` (own check)
     - 50.6, 285.3 ps
     - 40.8, 280.7 ps
     - 80, 350 ps
   * - clock transition at ``SS_aged``; trunk nets off M6 and M7 (own check)
     - 40.8 ps; 0
     - 39.8 ps; 0
     - 50 ps; 0
   * - scan chains flushed intact; unknown control outputs after reset (own checks)
     - 16 of 16; 0
     - 16 of 16 (7,153 flip-flops); 0
     - all; 0
   * - flip-flops behind clock gates (own check)
     - 99.17%
     - 99.12% (7,090 of 7,153)
     - >= 90%
   * - standby standard-cell power, idle over workload at TT (own check)
     - 13.50%
     - 12.81% (2.518 over 19.660 mW)
     - <= 15%
   * - SLVT share (own check)
     - 5.31%
     - 4.80% (2,513 of 52,394)
     - <= 28%
   * - utilization and die aspect (own check)
     - 51.36%, 1.494
     - 51.15%, 1.4938 (255.31 x 170.91 um)
     - 52% +- 1, 1.5:1 within 1%

The flow's own final report on extracted wires read setup +80.3 ps and hold +34.6 ps at ``SS_aged`` and
+11.7 ps at FF; the floorplan stage's global route (``make groute``, ``doc/congestion.png``) reads 2 tracks
over capacity on 2 gcell edges at the mouth of the third channel between the cell-buffer banks. The
layout's own global route, after its timing repair, ends with 5 gcell edges one track over the reserved
capacity, each with real tracks free (r13 ended with none), and the detailed router ended with 0
violations. The 5 edges lie within 10 um of (150, 110) um, in a 20 x 18 um window at the read-register
guide of the third cell-buffer bank (``cell_buffer.g_bank[2]``), which holds 333 slew-repair buffers, 34
hold buffers and 113 of that bank's cells, at 21% cell density. The edges carry the macro's read-data
nets down to the read registers, crossing repaired nets that run up and down past the guide: the place
that r13's spreading above each guide treated (``runs/006_trunk_insertion_overflow.rst``). No further
spreading was tried in this run; it is listed as a weak point.
Setup lost 32 ps against r13. The worst path is now the carry of a 32-bit event counter in the register
block, ``registers.counter[0]`` to ``registers.counter[31]``; r13's record does not name its worst path,
so where the 32 ps went was not traced. It leaves 88 ps of the 1,111 ps period.

What was not judged: DRC ran on 94 of the die's 468 windows, as the command samples them; LVS traced metal
to the cells' pins, since ASAP7 has no LVS deck, and the SRAM macros are black boxes with no layout; power
and drop rest on the macros' stated powers and typical-only timing views, so they are estimates; glitch
power is left out. One control mutant survives, number 95: ``registers.fresh`` stuck at 1 in the register
block's clock-gate enable, which only keeps that gate open and changes nothing at the ports; the bench sees
the design only at its ports, so no test can catch it, and it stays listed. The crossing check judges the
new notice handshake by structure only; its order and widths are judged by the bench run
``reset_release``.
