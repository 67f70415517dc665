Spare cells, ECO 2 in metal only, release 1.4
=============================================

Release 1.3 shipped two RTLs and no spare cell, so every fix after it would have been an all-layer
change. Release 1.4 lays out both grades anew from one RTL, release 1.1's with the bank-input patch, with
spare cells placed with the logic and the swap stage of release 1.3 after them (runs sp-r1 and sp1g-r1,
configurations ``mre_slice_sp`` and ``mre_slice_1g_sp``), and then makes the first functional change on
those routed bases in metal only: ``STATUS.DROP_SEEN`` (runs eco2-r1 and eco2-1g-r1, configurations
``mre_slice_eco2`` and ``mre_slice_1g_eco2``). The figures below come from those runs, their sign-off
runs and their own checks; the clean-checkout ``make signoff`` (run r27) rebuilt the same DEFs.

Spare plan
----------

A group holds 14 LVT cells: a scan flip-flop (SDFHx1), two INVx2, two BUFx4, NAND2x2, NAND3x2, NOR2x2,
NOR3x2, AOI21x1, OAI21x1, XOR2x2, a tie-high and a tie-low cell, whose net holds every input of the group.
The groups are created after the scan chains are stitched (``flow/spares.tcl``, in the placement hook
behind the stitcher), on a staggered grid of 24 by 20.8 um off the macros, with a group in each region
that has none, more beside the macros until no sampled row site is over 14 um from one, a finer grid of
10 by 8.7 um over the register block, and the groups that leave no site uncovered taken out again. The
tree's root, the macro clock taps, the slew swaps after routing, the spread above the bank guides and the
swap plan pass over them.

.. list-table:: spare cells of the bases
   :header-rows: 1

   * - base
     - groups
     - cells
     - area (um2)
     - leakage at ``SS_aged`` (uW)
     - farthest row site (um)
   * - ``mre_slice_sp``
     - 102
     - 1,428
     - 208.2
     - 21.3
     - 14.9
   * - ``mre_slice_1g_sp``
     - 104
     - 1,456
     - 212.3
     - 21.7
     - 15.2

About 1,000 cells in groups of about a dozen were planned. The macros cut the rows into channels and gaps
that each need groups of their own, the register block has its finer grid, and the second buffer of each
group came from ECO 2's trials below, so the count is about 40% over that and stands at 2.6 and 2.7% of the
placed cells. Their area, about 2.0 um2 a group with the x2 gates, adds 0.49 points of utilization, and
their leakage is 2.0% and 1.8% of the standby standard-cell power at ``SS_aged`` (own spare report).

Bases
-----

Each base is a new layout of its grade in the released slot from the one RTL, with the settings of
release 1.3's grade layout and these changes, each with the trial that asked for it:

- The register block's request, state and event registers (``address``, ``write``, ``write_data``,
  ``state``, ``reject``, ``event_first``, ``event_second``; 83 flip-flops) are SDFHx3 and the swap stage
  keeps them LVT. As RVT SDFHx1 their outputs stood at 50 to 72 ps of transition, and any tap of a few um
  took them over 82.8 ps (eco2-t5 to t9).
- The swap stage holds the nets of swapped cells to 80 ps instead of 82.8 ps. On sp-s2 the sign-off read a
  swapped 38 um net at 90.9 ps where the plan's extraction had 82.1 ps.
- A path under the guard may lose up to 1.5 ps through its clocks. On the 1 GHz base seven such paths
  lost 0.1 to 1.4 ps with no swapped cell on them or on their leaves, through swapped flip-flops on other
  leaves of the same buffers (sp1g-s2). Release 1.3's stages still allow none.
- The 1 GHz base's repair after the tree aims 20 ps past zero. Its first base stood at +13 ps on the
  router's extraction, 33 ps under release 1.3's grade layout on the same RTL, with fewer SLVT cells on
  the counter paths; 40 ps took the core to 53.4% (sp1g-s4), 20 ps to 52.7%.

.. list-table:: bases against release 1.3
   :header-rows: 1

   * - figure
     - ``mre_slice_lp``
     - ``mre_slice_sp``
     - ``mre_slice_1g_lp``
     - ``mre_slice_1g_sp``
   * - standby at ``TT``
     - 12.63%
     - 4.76%
     - 4.61%
     - 4.77%
   * - standby at ``SS_aged``
     - 14.29%
     - 6.65%
     - 6.81%
     - 7.05%
   * - setup at ``SS_aged`` (``func``)
     - +67.5 ps
     - +64.8 ps
     - +46.3 ps
     - +37.0 ps
   * - hold at ``SS_aged``, FF
     - +36.5, +13.2 ps
     - +38.1, +12.9 ps
     - +39.9, +13.4 ps
     - +40.8, +12.9 ps
   * - worst data transition (sign-off)
     - 86.6 ps
     - 87.2 ps
     - 86.6 ps
     - 85.2 ps
   * - SLVT, LVT, RVT
     - 0.54, 14.59, 84.88%
     - 0.63, 16.62, 82.74%
     - 1.38, 18.53, 80.09%
     - 1.19, 22.86, 75.95%
   * - cell leakage at ``SS_aged``
     - 306.4 uW
     - 335.5 uW
     - 411.7 uW
     - 433.3 uW
   * - utilization
     - 51.39%
     - 51.84%
     - 52.21%
     - 52.54%
   * - static IR drop
     - 1.18%
     - 1.18%
     - 1.28%
     - 1.28%
   * - cells swapped
     - 46,221
     - 45,966
     - 43,287
     - 41,844
   * - cells placed
     - 53,600
     - 54,378
     - 53,057
     - 54,405

Swaps: sp-r1 45,966 cells (ceiling 46,000), sp1g-r1 41,844 (ceiling 42,000); 1,428 and 1,456 spares and
83 registers kept.

ECO 2
-----

``flow/eco2_edit.tcl`` writes the change as 30 gates and one flip-flop in the spare kinds, fed from the
base's own nets as ECO 1 was: the registered drop events, the decode state, and the address, write, reject
and write-data registers. Any drop is a NAND of the inverted event registers in clusters chosen by place,
a NOR and a NAND; ``STATUS`` in the decode state is a NAND of the address registers in clusters, two NOR3s
and a NAND3; the register takes step or (seen and not cleared) and not reset. The read bit and the
write's error are each one XOR after the answer register's old D logic, since ``STATUS`` reads 0 in bit 17
and a write to it ends with an error in the base. Each gate takes the nearest free spare of its function,
or a stand-in with a tied input (a NAND3 or AOI21 for a NAND2, a NOR3 or OAI21 for a NOR2). A tap takes
the nearest copy of the register output on M2 to M5; it goes through a spare buffer beside the register
when it is far, would take the net over 65 ps at 13 ps per fF, or feeds two gates, and through a spare
inverter when only an inverted copy will do. A long ECO net gets a BUFx4 near its driver.

The new flip-flop is the spare nearest the answer registers, clocked from a leaf of the register block's
gated clock with room under 40 ps, and joined by metal between two neighbouring flip-flops of a ``clk``
chain of the shortest length.

``flow/eco2_route.tcl`` routes the touched nets alone, on M2 to M5, in a session from the edited base in
which every other net's wiring is special and so fixed; it fails on a data transition over 82.8 ps or a
clock leaf over 46 ps on the router's extraction. ``flow/eco2_splice.py`` takes their wires back into the
edited base's DEF, which is checked for violations and opens, and the flow's final report and GDS merge
follow.

.. list-table:: ECO 2 on each base
   :header-rows: 1

   * - figure
     - ``mre_slice_eco2``
     - ``mre_slice_1g_eco2``
   * - spares used (``mapping.txt`` of the stage)
     - 48: NAND2 7, NAND3 6, NOR3 5, NOR2 3, AOI21 1, XOR2 2, INV 6 for gates; BUFx4 15 and XOR2 1 as
       buffers; INV 1 on an inverted copy; the flip-flop. The spare report counts 49 used, with a tie-low
       cell that still holds a tied input of a used spare
     - 46: NAND2 6, NAND3 6, NOR3 5, NOR2 3, AOI21 2, XOR2 2, INV 6 for gates; BUFx4 13 and XOR2 2 as
       buffers; the flip-flop. The spare report counts 48 used, with two tie-low cells that still hold
       tied inputs of used spares
   * - gate from its place (mean, largest)
     - 7.1 um, 20.6 um
     - 5.7 um, 12.5 um
   * - groups with used spares; free spares left
     - 9; 1,379
     - 8; 1,408
   * - the new flip-flop
     - ``spare_028_ff`` on chain ``scan_in[6]`` (470 to 471) before
       ``registers.request_synchronizer.first_stage``; leaf ``clknet_leaf_31__08564_`` (12 sinks)
     - ``spare_029_ff`` on chain ``scan_in[6]`` (470 to 471) before
       ``registers.request_synchronizer.first_stage``; leaf ``clknet_leaf_24__08564_`` (21 sinks)
   * - nets touched and rerouted (stage; sign-off)
     - 94; 94 (46 changed, 48 new)
     - 91; 91 (45 changed, 46 new)
   * - masks changed (``make eco2_masks``)
     - M1 to M5, V1 to V4
     - M1 to M5, V1 to V4
   * - worst data transition of the touched nets (router's extraction; sign-off)
     - 71.4 ps; 87.2 ps on a base net, as on the base
     - 72.3 ps; 85.2 ps on a base net, as on the base
   * - clock leaf that gains the register (router's extraction)
     - 35.5 to 42.5 ps
     - 32.0 to 35.8 ps
   * - setup at ``SS_aged``; hold at FF (sign-off)
     - +59.4 ps (base +64.8); +6.9 ps (base +12.9)
     - +32.0 ps (base +37.0); +10.0 ps (base +12.9)

``make eco2_paths`` times every path that the change loads or adds, on each base and its ECO layout with
their own extraction: the worst setup at ``SS_aged`` and hold at FF from each tapped register, in groups,
and into each pin where the change ends.

.. list-table:: worst slack before and after (own extraction, ps)
   :header-rows: 1

   * - paths
     - 900 MHz setup
     - 900 MHz hold FF
     - 1 GHz setup
     - 1 GHz hold FF
   * - from the 13 event registers
     - 74.5 to 62.3
     - 23.4 to 26.1
     - 61.0 to 45.9
     - 18.5 to 20.6
   * - from the 12 address registers
     - 101.2 to 98.1
     - 21.7 to 26.2
     - 76.0 to 35.3
     - 20.3 to 20.9
   * - from the 3 state registers
     - 102.3 to 80.7
     - 22.5 to 26.5
     - 113.4 to 94.0
     - 21.7 to 25.8
   * - from ``reject``, ``write``, ``write_data[17]``, the core reset register
     - 87.8 to 83.1
     - 21.8 to 25.1
     - 107.7 to 107.7
     - 21.2 to 25.7
   * - into the new register's D; its SI
     - +340.0; +947.5
     - +70.5; +9.0
     - +440.7; +829.2
     - +50.1; +11.8
   * - into the next flip-flop's SI on the chain
     - 936.9 to 932.5
     - 28.0 to 15.9
     - 824.4 to 824.3
     - 27.7 to 18.8
   * - into ``acknowledge_read_data[17]``
     - 187.0 to 101.9
     - 45.5 to 62.7
     - 119.6 to 35.3
     - 37.5 to 53.8
   * - into ``acknowledge_error``
     - 477.0 to 417.4
     - 49.0 to 65.6
     - 460.7 to 403.4
     - 38.7 to 54.7

The 1 GHz layout's address registers lose most, 40.7 ps, through the read bit's XOR on
``acknowledge_read_data[17]``, which their decode reaches. At sign-off that path, from
``registers.address[2]``, is the layout's worst at +32.0 ps, where its base's worst was the ingress group
at +37.0 ps; on the 900 MHz ECO layout the worst is a counter path from ``registers.event_first[2]`` at
+59.4 ps.

Trials
------

.. list-table::
   :header-rows: 1

   * - trial
     - change
     - result
   * - sp-s1
     - square 20 um grid
     - 113 groups, 1,469 cells, too many
   * - sp-s2, sp1g-s2
     - staggered grid, groups in regions and gaps, thinning
     - 99 groups; 900 MHz swap over its ceiling (47,471); 1 GHz plan failed, seven paths under the guard
       lost up to 1.4 ps through their clocks
   * - sp1g-s3
     - 1.5 ps allowance through the clocks
     - plan passed; base at +13 ps on the router's extraction
   * - sp1g-s4, sp1g-s5
     - repair after the tree 40 and 20 ps past zero
     - 53.4% and 52.7% of the core; 20 ps kept
   * - eco2-t1
     - gates at the mean of their inputs, OR as NOR2 and INV after the answer register
     - read data bit 17 at -104.8 ps: a 25 um tap on an RVT state register (10.4 fF, 173 ps)
   * - eco2-t2
     - XOR for read bit and error, first gates clustered by register place
     - +15.1 and +9.0 ps in the flow; the 1 GHz sign-off read +20.9 ps but 118 pins over 90 ps, 183 ps
       on an 18.5 um tap of the write register
   * - eco2-t3
     - tap buffers beside the source
     - the nearest spare buffers stood 20 to 35 um away; worse
   * - eco2-t4, t5
     - register block grid of 10 by 8.7 um; buffers for long ECO nets
     - taps mostly within 8 um; 110 to 121 ps on nets of RVT registers already at 60 to 72 ps
   * - eco2-t6 to t8
     - tapped registers kept LVT; 13 ps per fF estimate; two buffers a group
     - 84 to 106 ps on LVT SDFHx1 outputs at 50 to 60 ps before the tap
   * - eco2-t9
     - tapped registers SDFHx3; gates of x2 drive; flip-flop output on one inverter beside it
     - 71.4 and 72.3 ps; 1 GHz read data bit 17 at -3.3 ps
   * - eco2-r1, eco2-1g-r1
     - the XOR into each answer register at that register
     - +51.5 and +19.5 ps in the flow's report

Sign-off (run r27)
------------------

``make signoff`` ran from a clean checkout of 66ede92, releases 1.0 to 1.3 at 8 threads beside release 1.4
at 7, and rebuilt every DEF as its run had made it. That commit is not in this history: the release's files
were committed again, and r28 below repeats the run on ad8e217 with the same DEFs as its result.

.. list-table:: DEFs of r27 (first 12 hex digits of the SHA-1)
   :header-rows: 1

   * - configuration
     - DEF
     - as
   * - ``mre_slice_sp``
     - ``3b5ede804f7b`` (placed and routed ``6589853305d4``)
     - sp-r1
   * - ``mre_slice_1g_sp``
     - ``ad79a44c8865`` (placed and routed ``2cbe0fb3e265``)
     - sp1g-r1
   * - ``mre_slice_eco2``
     - ``25d58dfaa885``
     - eco2-r1
   * - ``mre_slice_1g_eco2``
     - ``59d66dacc57b``
     - eco2-1g-r1
   * - ``mre_slice``, ``mre_slice_eco1``, ``mre_slice_1g``
     - ``5e5f4954c4e4``, ``5646c09cbba1``, ``36f146abb5e9``
     - releases 1.0, 1.1, 1.2
   * - ``mre_slice_lp``, ``mre_slice_1g_lp``
     - ``e78d9bbdca3d``, ``d8e9cdc2d558`` (placed and routed ``a607acefa2b2``)
     - release 1.3

The whole sign-off with ``--record`` ended in ``SIGNOFF PASS`` for signoff-sp, signoff-1g-sp, signoff-eco2
and signoff-1g-eco2, whose figures were added to ``runs/signoff.csv`` under their names, and for signoff-r27
and signoff-eco1-r27 (releases 1.0 and 1.1), which left their rows unchanged; the own checks of those two
layouts passed in the run. The other side was stopped after 3 h 39 min, at the start of the 1.2 grade's
sign-off, with both of release 1.3's still ahead: with release 1.4's sign-offs, its release runs and CI
beside it, each sign-off took 40 to 70 min, and the session would have ended first. The 1.2 grade and both
1.3 layouts were rebuilt with the DEFs that release 1.3 signed off (r26), and their views and abstract
comparisons passed, but r27 did not sign them off.

The own checks of the four new layouts ran in the same checkout with the targets that ``make signoff`` runs,
by hand and side by side while the last sign-offs ran, and all passed; the release 1.4 side of the run was
stopped once ECO 2's 1 GHz sign-off had ended, and the run then compared the four new abstracts with the
released slot's, which passed. It ended after 267 min with a failure status, since both sides had been
stopped. The release runs of the four new configurations ran in the working checkout on r27's build folder,
with the lock and the record compared, and end in ``SIGNOFF PASS`` with nothing open.

Excerpts of the release runs (``signoff run signoff/<name>.toml --release``): the lines of the named checks
and the verdict from each run's output, and for the ECO configurations some items of its ``report.json``:

release-sp::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       25 of 25 items passed, 396 s
   PASS  equiv        6 of 6 items passed, 772 s
   PASS  slack        36 of 36 items passed, 931 s
   PASS  mutants      2 of 2 items passed, 5034 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mre_slice_sp: 30 passed; not applicable: antenna, rebuilt, levels, faults

release-1g-sp::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       25 of 25 items passed, 471 s
   PASS  equiv        6 of 6 items passed, 1330 s
   PASS  slack        36 of 36 items passed, 1866 s
   PASS  mutants      2 of 2 items passed, 6170 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mre_slice_1g_sp: 30 passed; not applicable: antenna, rebuilt, levels, faults

release-eco2::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 550 s
   PASS  slack        36 of 36 items passed, 1155 s
   PASS  equiv        6 of 6 items passed, 1704 s
   PASS  mutants      2 of 2 items passed, 5380 s
   PASS  goals        9 of 9 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mre_slice_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   goals nets_rerouted: 94 (at most 95)
   goals cells_moved: 0 (at most 0)
   frozen placement: 0 changes
   frozen layer/M6: 0 changes
   lock files: 0 of 29 locked files are missing or changed

release-1g-eco2::

   PASS  lock         2 of 2 items passed, 0 s
   PASS  frozen       15 of 15 items passed, 383 s
   PASS  slack        36 of 36 items passed, 474 s
   PASS  equiv        6 of 6 items passed, 704 s
   PASS  mutants      2 of 2 items passed, 2688 s
   PASS  goals        10 of 10 items passed, 0 s
   PASS  record       23 of 23 items passed, 0 s
   SIGNOFF PASS mre_slice_1g_eco2: 30 passed; not applicable: antenna, rebuilt, levels, faults
   goals nets_rerouted: 91 (at most 95)
   goals cells_moved: 0 (at most 0)
   frozen placement: 0 changes
   frozen layer/M6: 0 changes
   lock files: 0 of 29 locked files are missing or changed

Sign-off again (run r28)
------------------------

``make signoff`` ran again from a clean checkout of ad8e217 beside the locked files, with an empty ``HOME``
and a bare environment, from 11:25. It rebuilt all nine layouts with their views in 51 min, releases 1.0
to 1.3 at 8 threads beside release 1.4 at 7, and each of the twelve DEFs in the table above came out with
the same SHA-1 as in r27. Its sign-offs with ``--record`` then ended in ``SIGNOFF PASS`` for ``mre_slice``
(signoff-r28, 28 passed), ``mre_slice_sp`` (signoff-sp-r28, 29 passed) and ``mre_slice_1g_sp``
(signoff-1g-sp-r28, 29 passed), with ``runs/signoff.csv`` unchanged, and the own checks of release 1.0
passed 6 of 6. These sign-offs took 30 to 36 min each, with the other side and, for part of the time, a CI
run beside them, and the own checks of release 1.0 took 24 min; one after the other on each side, the rest
would have ended after the session. The run was stopped at 2 h 10 min, during the sign-offs of
``mre_slice_eco1`` and ``mre_slice_eco2``, which r27 had signed off from the same DEFs.

The three configurations that r27 had left out were then signed off in the same checkout with the command
that ``make signoff`` runs, ``signoff run signoff/<name>.toml --out build/signoff/<name> --record``, side by
side at 5 threads each. All three ended in ``SIGNOFF PASS`` with 29 passed and ``runs/signoff.csv``
unchanged: ``mre_slice_1g`` (signoff-1g-r28, 47 min), ``mre_slice_lp`` (signoff-lp-r28, 49 min) and
``mre_slice_1g_lp`` (signoff-1g-lp-r28, 51 min), at +40.3, +67.5 and +46.3 ps of setup and +13.8, +13.2
and +13.4 ps of hold at FF, as at release 1.3. Their own checks ran in the same checkout with the make
targets that ``make signoff`` runs, at 2 threads beside the sign-offs: ``make grade1g_own_checks`` 6 of 6
passed (29 min), ``make lp_own_checks`` 6 of 6 and ``make lp1g_own_checks`` 6 of 6 (28 min).
The standby check's bad case, ``make lp_standby_bad``, needs release 1.1's activity from ``make
eco1_own_checks``, which the stopped run had not reached: those own checks ran alone at 8 threads, 6 of 6
passed (20 min), and the bad case then failed on release 1.1's layout as it must (7 min).

Across r27 and r28, every configuration of releases 1.0 to 1.4 is signed off from a clean checkout in this
release: ``mre_slice`` (r27, r28), ``mre_slice_eco1`` (r27), ``mre_slice_1g``, ``mre_slice_lp`` and
``mre_slice_1g_lp`` (r28, by hand), ``mre_slice_sp`` and ``mre_slice_1g_sp`` (r27, r28), ``mre_slice_eco2``
and ``mre_slice_1g_eco2`` (r27). No single run of ``make signoff`` as committed has been timed to its end
in this release. From r28's times (layouts 51 min, a sign-off 30 to 36 min and a layout's own checks about
25 min while the other side runs), its older side of five configurations would take about five and a half
hours.

In every draw of r28 control mutant 95 survives, as before. signoff-sp-r28, signoff-1g-sp-r28 and
signoff-1g-lp-r28, whose RTL carries the bank-input patch, set mutant 13 aside by the rule on a RAM's idle
pins, as signoff-sp and signoff-1g-sp did in r27.

Weaknesses and what went unchecked
----------------------------------

- The bases are built for fixes in the register block. Its tapped registers are SDFHx3 and LVT and its
  spare grid is finer; registers elsewhere are RVT SDFHx1 after the swap stage, at 50 to 72 ps of
  transition, and a fix that taps them will meet the limits that eco2-t1 to t9 met. This was reasoned
  from those trials, not tried on another change.
- The gate list is written in the stage's script from the RTL change, as ECO 1's was, and mapped onto the
  spare kinds there; no tool synthesized it onto them. The sign-off's equivalence check against ECO 2's
  synthesized RTL proves both layouts.
- The stage's tap rule estimates 13 ps of transition per fF, which read low on the early trials (about
  20 ps per fF on LVT SDFHx1 outputs); the route session's check on extracted wires is the judge, and
  two taps that the estimate flagged (``address_n6``, ``reset_n`` on the 900 MHz layout) measured within
  the limit.
- The farthest row site from a spare group is 15.2 um on the 1 GHz base, at the bottom row, against about
  15 um asked; the spare report's limit is 15.5 um. The hook samples every fourth row every 2 um.
- The ECO leaves the 900 MHz layout's hold at FF at +6.9 ps (base +12.9 ps), on the chain hop into the new
  flip-flop's SI (+9.0 ps on the own extraction), and the 1 GHz layout's setup at +32.0 ps (base +37.0 ps).
- The floorplan check failed its scan-chain rule on chain 15 of release 1.3's 1 GHz placed layout
  (``471 flops on clk, does not reach scan_out[15]``); this stood here untraced at first. Traced in r28's
  rebuild of that layout: slew repair put 8 buffers (``load_slew95162`` to ``load_slew95169``) between
  ``g_ingress[1].ingress.beat_data[177]``, the chain's last flip-flop, and ``scan_out[15]``, and the check
  followed at most 8 nets. It now follows up to 64 and reads each layout's own flow configuration through
  make; on r28's placed layouts of release 1.0, the 1.2 grade, release 1.3's grade layout and both bases it
  passes 68 of 68 rules, and both bad cases (``floorplan_bad``, and ``floorplan_include_bad``, whose top
  routing layer comes from an included file) fail. CI runs it on the 900 MHz layout only.
- DRC is judged on the windows that the sign-off command samples (94 of 468); it is not shown that one
  covers the used spares. The macros' figures are estimates, as before.
- No bench run looks at the spares: a free spare's outputs drive nothing, and the X check passes over the
  102 and 104 free spare flip-flops, which stay X.
- The sign-off's mutant 13 of the whole draw (bit 1 of the cell buffer reader's beat count minus one stuck
  at 1) survives the bench in signoff-eco2, signoff-1g-eco2, release-sp and release-1g-eco2, while
  signoff-sp, signoff-1g-sp, release-1g-sp and release-eco2 set it aside by the rule on a RAM's idle pins;
  the same RTL drew both verdicts, which was not traced. The reader never reaches zero and keeps its bank
  pair's chip enable and address moving with no traffic. ``make own_bank_idle_mutant13`` applies it to a
  copy of release 1.3's RTL, and the bank-idle test fails on it in all 12,000 idle cycles, as it must; it
  runs in CI.
