Four RTL faults mended, both grades laid out anew, release 1.5
==============================================================

Four faults were found in the RTL of every configuration up to release 1.4, both grades included: the
credit counter of a link could wrap at a short core reset, head drops for disabled links could be starved
and a branch that had reached its head while its link was disabled could still be sent, a core reset could
make the core rewrite the APB answer while the bridge sampled it, and two aged heads were ranked by queue
index. Each was first written as a bench test and seen failing on ECO 2's RTL. The mend is
``fix/fix_rtl.patch`` on ECO 2's RTL. It adds registers and logic in the queue manager, which no metal fix
on the spares could carry, so both grades were laid out anew in the released slot from the mended RTL,
with spare cells and the swap stage, as release 1.4's bases were (runs fix-r1 and fix1g-r1, configurations
``mre_slice_fix`` and ``mre_slice_1g_fix``). Run r30 is one ``make signoff`` from a clean checkout that
rebuilt and signed off both.

Faults, causes and mends
------------------------

Credits at a short core reset. The credit counters take a reset of their own, ``rst_n`` registered once
beside the pin, so that they count every ``crd_return`` pulse from the first cycle in which ``rst_n`` is
high (run ``reset_credits`` of release 1.0). The scheduler and the link arbiters take the core reset, two
edges later. With ``rst_n`` low at one edge only, a grant that the scheduler had decided at the edge that
cleared the counter landed one edge later on the cleared counter and took it from 0 to 63; the core reset
then cut that grant's copy, and the link sent 63 copies with no credit returned. With ``rst_n`` low at two
edges or more the counter's reset covers the grant. A grant now takes a credit only from a counter that
holds one. Outside that window a grant always finds one, since the scheduler grants only a link whose
counter is not 0 and grants a link at most once in six cycles. A ``crd_return`` pulse that meets such a
grant now counts.

Head drops for disabled links. One drop is chosen in every even cycle, and it went to the lowest queue
index with a request. A queue whose head was dropped requests again four cycles later, after its refill,
so two backlogged single queues of disabled links (indices 0 to 7) took every drop, and a pair queue
behind them was not served for as long as their traffic lasted: its branch for the disabled link stayed
at the head, and the cells behind it waited though their other link held credit. Nothing recorded that a
branch had been at its head while its link was disabled, so a link enabled again before the drop had that
branch granted. The choice now goes round the queues from the one after the queue chosen last, and a
branch owed at a head in any cycle while its link is disabled is marked: the arbiters no longer see it,
and it is dropped even if the link is enabled again. The mark is one flip-flop a branch (72), cleared when
the head is loaded; the queue's clock gate opens to set it. The queues after the last choice are taken in
the odd cycle that applies the drop, since taking them at the choice itself missed 900 MHz by 5.9 ps at
synthesis (below). A waiting queue is chosen within 36 choices, 72 when a grant to its other branch takes
the queue at one choice, and a pair head with both branches marked needs one round more, so each marked
branch is dropped within 256 cycles; the specification states that bound.

The APB answer at a core reset. The core's side of the handshake returned to idle at a core reset and
dropped its acknowledge. The bridge's request was still high, so about eight ``clk`` edges after the reset
the core decoded it again and, with the request refused as fresh, wrote ``acknowledge_error`` = 1 and
``acknowledge_read_data`` = 0xFF. The bridge samples both at the second ``apb_pclk`` edge after its
synchronizer caught the first acknowledge, and in the case that showed it that edge fell within tens of
picoseconds of the core's write. A core reset that finds the acknowledge high now keeps it, and the answer
under it, until the request falls, which the bridge does only after it has taken the answer; the core then
answers no request until the bridge has seen the acknowledge fall. The crossing's reason in both new
sign-off configurations says so, and that of the nine earlier configurations states the fault.

Aged heads. The arbiters' compare function took the first contender, the lower queue index, whenever both
heads were aged. Two heads in the same aged state are now compared by stamp, aged or not. The rule at a
stamp difference of exactly 2^(W-1), where the higher queue index wins, is the design's as before: a
strict bound there cost about 970 cells at synthesis (below), and the specification now gives the rule as
the design has it.

Tests
-----

The bench is ECO 2's with ``fix/fix_tb.patch``. Each test follows a run of the sign-off's twelve, whose
design check takes no more, and each runs alone too. ``make fix_bench`` runs the four on the mended RTL
with the APB answer checker bound into the bridge, and ``make fix_bench_bad`` runs them on ECO 2's RTL,
where each must fail with the lines in ``tests/cases/fix_bench_bad/expected.txt``. Both are in CI.

.. list-table::
   :header-rows: 1

   * - test
     - drives and checks
     - ECO 2's RTL
   * - ``credit_reset``
     - a credit pulse one and two cycles before a one-cycle ``rst_n``, in each of the four phases, with
       cells queued for the link; no copy until credit is returned after the reset, then every cell
     - fails in two of the eight cases: "6 copies left on the link with no credit returned since the
       reset"
   * - ``link_disable_starve``
     - the backlog of two disabled links with seven pair cells behind it (all seven must go out on the
       third link, at most 296 cycles apart); a pair cell that reaches its head while its link is
       disabled, the link enabled 100 cycles later; 70% pair traffic with two links disabled for 150
       cycles, 24 times; a disabling write swept over 8 offsets across grants on each of the 36 queues,
       with copies plus drops equal to the branches enqueued and ``FREE_COUNT`` back at 256; all 36 queues
       with a head for disabled links, enabled again before their drops from three starting points
     - fails: "only 1 of seven pair cells left on link 7 in 20000 cycles", "was sent on it after the link
       was enabled again"
   * - ``apb_reset_answer``
     - a core reset (``rst_n`` low 1, 2 or 5 cycles) swept in ``clk`` steps across the acknowledge of a
       ``LINK_EN`` read and write, 276 accesses at 900 MHz; each ends with a whole answer, and the bound
       checker fails any change of the answer while either synchronizer stage is high
     - fails: "the core changed its APB answer 86 times while the bridge's acknowledge synchronizer was
       high"
   * - ``aged_order``
     - cells X and Y for link 0 in a pair set and set 0, both orders, 100 and 20,000 cycles apart, waiting
       past 2^17 cycles; one credit at a time
     - fails: "the older cell did not take credit 1 of link 0"

The reference model now ranks two aged heads by stamp where it skipped them, and fails any copy of a
branch that waited at its head while its link was surely disabled, in every run. On the mended RTL the
longest wait from a branch at its head with its link disabled to its drop was 59 cycles over 11 seeds of
``link_disable_starve`` (20,366 on ECO 2's RTL), measured with a probe that is not in the bench. In the
enable-before-drop part at least 142 of 192 branches were enabled again before their drop. The bench's
runs take 18.2 s together at 900 MHz and 17.6 s at 1 GHz.

The first sign-off mutant run on the mended RTL (fix-s1) left three survivors: a queue chosen for a drop in
the cycle in which it is granted (drawn on queue 33), queue 23's clock-gate enable without the term that
opens it to set a mark, and control mutant 95, the register block's gate enable held open through
``fresh``. The first two showed that no test swept a disabling write across a grant, and that the
directed test dropped its branch before the link was enabled again; the grant sweep and the
enable-before-drop part were added and catch both. Mutant 95 changes power alone; ``make
fix_gating_idle_bad`` applies it to the mended RTL and the idle gating test fails on it (in CI).

Synthesis
---------

Each candidate was synthesized with the project's script at 900 MHz (cells without taps, worst slack by
the synthesis estimate with ideal clocks).

.. list-table::
   :header-rows: 1

   * - RTL
     - cells
     - flip-flops
     - area (um2)
     - worst slack
   * - ECO 2's
     - 34,296
     - 7,155
     - 4,857.4
     - +40.3 ps
   * - arbiters only, strict stamp bound
     - 35,332
     - 7,155
     - 5,019.3
     - +20.7 ps
   * - arbiters only, as mended
     - 34,361
     - 7,155
     - 4,869.0
     - +26.7 ps
   * - queue manager only, first form
     - 35,008
     - 7,263
     - 4,951.2
     - -5.9 ps (``drop_after``)
   * - mended (``build/fix/synth``)
     - 35,071
     - 7,263
     - 4,961.0
     - -32.7 ps (``ing1_valid`` to ``port_ready``)
   * - mended, 1 GHz (``build/1g_fix/synth``)
     - 34,951
     - 7,263
     - 4,959.3
     - +0.9 ps

The strict bound at a stamp difference of 2^(W-1) needs every bit of the difference in each of the 56
compare nodes, where the top bit alone is a carry chain. The estimate's worst path of the mended RTL at
900 MHz is the input path that release 1.1's grade met at layout (-43.1 ps at 1 GHz then); the layout
meets it.

Layouts, runs fix-r1 and fix1g-r1
---------------------------------

Both grades ran with release 1.4's base settings (``sp/config.mk``, ``sp/config_1g.mk``) at 7 threads.
The swap stage stopped at first on its ceiling, release 1.4's 46,000 and 42,000 changed cells, against
plans of 46,336 and 42,811; the ceilings are set, as before, to the plans rounded up to the next 500
(46,500 and 43,000), and the sign-off's goals repeat them.

.. list-table::
   :header-rows: 1

   * - figure
     - ``mre_slice_fix``
     - ``mre_slice_1g_fix``
     - ``mre_slice_sp`` (release 1.4 base, 900 MHz)
   * - global route overflow, last pass
     - 9 tracks, 0 edges short
     - 7 tracks, 0 edges short
     - -
   * - router violations
     - 0
     - 0
     - 0
   * - routed setup and hold slack (router's extraction)
     - +95.5 and +14.0 ps
     - +34.5 and +13.3 ps
     - +108.7 and +13.7 ps
   * - placed cells; standard-cell area
     - 54,371; 22,577 um2
     - 55,052; 22,572 um2
     - 54,392; 22,147 um2
   * - utilization (own check)
     - 52.85%
     - 52.84%
     - 51.84% (release 1.4)
   * - spares: groups, cells, farthest row site
     - 103, 1,442, 14.9 um
     - 103, 1,442, 14.9 um
     - 102, 1,428, 14.9 um

The 900 MHz layout holds 430 um2 more cells than release 1.4's base rebuilt from its RTL in the same
checkout, though synthesis added 104 um2. The repair after the tree ran although no endpoint failed
(worst slack +25.1 ps, no violating endpoint at its start), resized 12,974 cells and changed 626 buffers
for 416, for 2.0% more area, and left the worst slack at +18.5 ps; on release 1.4's base the same step
found no setup violation and did nothing. The buffers grew most (BUFx12f from 163 to 741, BUFx2 from 8,754
to 5,435). The repair's own notes say that before detailed routing it sizes all cells together, for slack
and area, once any endpoint falls under the slack that it keeps in hand, and that a setting limits it to
the cells of failing paths (``tools/README.rst``, Repair after the tree); the 1 GHz layout's step started at
-50.1 ps against its 20 ps margin and resized 15,419 cells. That setting was not tried at this release.
Utilization stays within 52% +- 1, with 0.15 points left.

Sign-off and own checks, run r30
--------------------------------

Run r30 is ``make signoff`` from a clean checkout of ec16548 with the locked files copied in (git status
clean), ``build/`` a link to an empty folder, an empty ``HOME`` and a bare environment, with nothing else
running. It took 48.0 min and exited 0:

.. list-table::
   :header-rows: 1

   * - phase
     - from
     - wall
   * - kit, patched sources, threshold table
     - 06:27:10
     - 0.4 min
   * - both release 1.5 layouts with views, side by side at 7 threads
     - 06:27:32
     - 9.3 min
   * - layouts and views of releases 1.0 and 1.2 (the released slot) at 8 threads
     - 06:36:50
     - 12.0 min
   * - pool
     - 06:48:50
     - 26.3 min

.. list-table:: jobs of the pool (peak: summed resident memory of the job's processes)
   :header-rows: 1

   * - job
     - threads
     - wall
     - CPU
     - peak
     - verdict
   * - ``mre_slice_fix`` sign-off, ``--record``
     - 6
     - 25.8 min
     - 153.3 min
     - 16.43 GiB
     - ``SIGNOFF PASS mre_slice_fix: 28 passed``
   * - ``mre_slice_1g_fix`` sign-off, ``--record``
     - 6
     - 26.3 min
     - 155.5 min
     - 16.21 GiB
     - ``SIGNOFF PASS mre_slice_1g_fix: 28 passed``
   * - own checks of ``mre_slice_fix``
     - 1
     - 15.0 min
     - 15.4 min
     - 1.58 GiB
     - 7 passed, 0 failed
   * - own checks of ``mre_slice_1g_fix``
     - 1
     - 15.0 min
     - 15.4 min
     - 1.64 GiB
     - 7 passed, 0 failed
   * - both abstracts against the released slot's
     - 1
     - 0.0 min
     - 0.0 min
     - 0.00 GiB
     - ``PASS footprint`` (1,166 signal pins shape by shape, size 255.312 x 170.91 um)

The pool planned 15 GiB for a sign-off, and both peaked above it; its plan now takes r30's figures. Each
sign-off added its figures to ``runs/signoff.csv`` (42 rows). The lock check found no lock folder beside
the clean checkout and compared nothing (not applicable); ``signoff lock`` on the same locked files in the
working checkout gave ``LOCK PASS``. The mutant check drew 30 mutants over all modules and 20 in control
logic and caught 30 and 19; mutant 13 was set aside by the rule on a RAM's idle pins, and control mutant
95 survived (above). An excerpt of the 900 MHz sign-off::

    PASS  electrical   13 of 13 items passed, 221 s
    PASS  slack        36 of 36 items passed, 224 s
    PASS  lvs          7 of 7 items passed, 352 s
    PASS  bench        16 of 16 items passed, 690 s
    PASS  ir           2 of 2 items passed, 896 s
    PASS  drc          3 of 3 items passed, 1428 s
    PASS  mutants      2 of 2 items passed, 1542 s
    PASS  goals        9 of 9 items passed, 0 s
    SIGNOFF PASS mre_slice_fix: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

.. list-table:: r30, sign-off and own checks
   :header-rows: 1

   * - figure
     - ``mre_slice_fix``
     - ``mre_slice_1g_fix``
     - release 1.4 (``mre_slice_eco2``, ``mre_slice_1g_eco2``, r29)
   * - setup at ``SS_aged``, ``func``
     - +70.2 ps
     - +38.8 ps
     - +59.4 ps, +32.0 ps
   * - hold at ``SS_aged``; FF
     - +40.7 ps; +13.1 ps
     - +39.0 ps; +13.4 ps
     - +36.4 ps, +40.8 ps; +6.9 ps, +10.0 ps
   * - worst data transition
     - 84.7 ps
     - 84.2 ps
     - 87.2 ps, 85.2 ps
   * - clock transition, skew, insertion at ``SS_aged``
     - 43.4, 38.0, 276.9 ps
     - 42.6, 45.9, 301.6 ps
     - 43.3, 47.6, 301.9 ps; 45.7, 49.6, 298.1 ps
   * - standby at ``TT``; at ``SS_aged``
     - 4.28%; 6.09%
     - 4.94%; 7.20%
     - 4.83%, 4.82%; 6.71%, 7.09%
   * - flip-flops behind gates
     - 97.75% (7,200 of 7,366)
     - 97.75% (7,200 of 7,366)
     - 97.74%, 97.71%
   * - SLVT cells
     - 0.45%
     - 1.29%
     - 0.63%, 1.19%
   * - utilization
     - 52.85%
     - 52.84%
     - 51.84%, 52.54%
   * - static IR drop
     - 1.18% (VSS)
     - 1.28% (VSS)
     - 1.18%, 1.28%
   * - throughput; lone-cell latency
     - 460.8 Gb/s; 16 cycles
     - 512.0 Gb/s; 16 cycles
     - the same
   * - spares: free; farthest row site
     - 1,442; 14.9 um
     - 1,442; 14.9 um
     - 1,379, 1,408; 14.9, 15.2 um

The flip-flops behind gates count the 103 spare flip-flops as ungated, against 7,366 in all. DRC ran on 94
of the 468 windows in each layout, with 0 judged markers.

The DEFs of r30 have the SHA-1 of the working layouts fix-r1 and fix1g-r1, made at the same thread counts,
and those of the released slot have r29's:

.. list-table:: DEFs of r30 (SHA-1 of each file)
   :header-rows: 1

   * - DEF
     - SHA-1 in r30
     - earlier
   * - ``mre_slice_fix`` placed and routed, ``build/fix/flow/mre_slice_final.def``
     - ``95f99445f01f7428900d1758e4753317db459ed6``
     - fix-r1, same
   * - ``mre_slice_fix``, ``build/fix/swap/mre_slice_fix.def``
     - ``2c3b2ccf5c07a7dfedbbaf42840d97964f81f293``
     - fix-r1, same
   * - ``mre_slice_1g_fix`` placed and routed, ``build/1g_fix/flow/mre_slice_final.def``
     - ``beb0d081e0502dc69f82a3f37e2d66daf46438eb``
     - fix1g-r1, same
   * - ``mre_slice_1g_fix``, ``build/1g_fix/swap/mre_slice_1g_fix.def``
     - ``b87d18204d1069a663f189ff425cbe4ad1cbd7cf``
     - fix1g-r1, same
   * - ``mre_slice``, ``build/flow/mre_slice_final.def``
     - ``5e5f4954c4e4687a52f1e8cd07a483e225766e87``
     - r29, same
   * - ``mre_slice_1g``, ``build/1g/flow/mre_slice_final.def``
     - ``36f146abb5e944d4cdebc7d28eda0a5abf7dbcfd``
     - r29, same

The layout picture ``doc/layout_fix.png`` (and ``doc/layout_1g_fix.png``) was drawn by ``make
fix_pictures`` from fix-r1's DEFs, which are r30's.

CI
--

``.ci/run`` on a clean clone of 5d210a7 with an empty ``HOME`` and nothing beside it ran from 07:26:00 to 07:46:50, 20 min 50 s, and ended ``ci: 36 passed, 0 failed``. The five new
steps are the function checks of both release 1.5 configurations, ``fix_bench``, ``fix_bench_bad``,
``fix_gating_idle`` and ``fix_gating_idle_bad``.

What went unchecked
-------------------

- The APB answer checker binds into the bridge, which the sign-off's design check refuses in its bench,
  so the sign-off's bench runs ``apb_reset_answer`` on its port checks alone, where a changing answer
  cannot show in a simulation without delays. The checker runs in ``make fix_bench`` and
  ``make fix_bench_bad``, on the RTL only.
- The grant sweep does not see inside the design, so it does not confirm that a write landed in a grant's
  cycle; it rests on the grant stream staying periodic (one offset in eight hits on a pair queue).
- ``credit_reset`` uses one link at a time with the scheduler otherwise idle; ``aged_order`` uses link 0
  and one pair set.
- While the bench was written, the sign-off's simulator was seen to drop a store to a bench variable made
  before a waiting loop when the same task stores it again after the loop; the new code avoids that form,
  and the existing tests were not searched for it.
- The post-tree repair on the 900 MHz layout, above.
- The Murphi model of the queue pipeline still chooses head drops by the lowest queue index and has no
  mark; it was neither changed nor run.
