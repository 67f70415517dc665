Runs
====

Each row is a run that decided something; its record is named in the last column. Slack is at
``SS_aged`` (hold also at FF) from the flow's report on extracted wires unless the stage is earlier;
overflow is global-route tracks over capacity; markers are the router's; area is standard cells, taps
and macros in um2.

.. list-table::
   :header-rows: 1

   * - run
     - stage reached
     - setup WNS (ps)
     - TNS (ps)
     - hold SS / FF (ps)
     - overflow
     - router markers
     - area
     - cells
     - record
   * - synth-16
     - synthesis
     - met
     - 0
     - -
     - -
     - -
     - 19,035
     - 33,363
     - 001
   * - synth-18
     - synthesis
     - +43.6
     - 0
     - -
     - -
     - -
     - 19,182
     - 34,422
     - 001
   * - place-1
     - global route
     - +73.9
     - 0
     - -
     - 445
     - -
     - 22,003
     - -
     - 002
   * - place-14
     - global route
     - +101.7
     - 0
     - -
     - 16
     - -
     - 22,078
     - -
     - 002
   * - final2
     - GDS
     - +59.4
     - 0
     - +31.6 / +11.1
     - 54
     - 4
     - -
     - 59,947
     - 003
   * - final10
     - GDS
     - +82.5
     - 0
     - +17.5 / +3.0
     - 46
     - 4
     - -
     - 61,010
     - 003
   * - full1
     - whole sign-off
     - +89.2
     - 0
     - +7.8
     - -
     - -
     - -
     - -
     - 004
   * - r9
     - GDS
     - +97.0
     - 0
     - +26.4 / +8.5
     - 3
     - 0
     - 21,915
     - 53,522
     - 005
   * - r13
     - GDS
     - +119.6
     - 0
     - +27.7 / +6.4
     - 0
     - 0
     - 21,939
     - 53,936
     - 006
   * - signoff-r13
     - whole sign-off, PASS
     - +120.6
     - 0
     - +28.8 / +6.3
     - -
     - -
     - 21,939
     - 53,936
     - 007
   * - r15
     - GDS
     - +80.3
     - 0
     - +34.6 / +11.7
     - 5 over reserve
     - 0
     - 21,852
     - 52,394
     - 008
   * - signoff-r15
     - whole sign-off, PASS
     - +88.4
     - 0
     - +26.6 / +7.7
     - -
     - -
     - 21,852
     - 52,394
     - 008
   * - r16
     - global route
     - -
     - -
     - -
     - 2 over reserve
     - -
     - -
     - -
     - 009
   * - r17
     - global route
     - -
     - -
     - -
     - 12 over reserve
     - -
     - -
     - -
     - 009
   * - r18
     - GDS
     - +98.9
     - 0
     - +32.1 / +14.1
     - 2 over reserve
     - 0
     - 21,848
     - -
     - 009
   * - r19
     - GDS, partial sign-off
     - +109.7
     - 0
     - +29.3 / +9.9
     - 0
     - 0
     - 21,938
     - -
     - 009
   * - r20
     - GDS
     - +107.1
     - 0
     - +32.9 / +14.1
     - 6 over reserve
     - 0
     - 21,972
     - -
     - 009
   * - r21
     - GDS
     - +107.3
     - 0
     - +34.5 / +14.4
     - 4 over reserve
     - 0
     - 22,013
     - -
     - 009
   * - r22
     - GDS
     - +99.2
     - 0
     - +24.9 / +12.5
     - 2 over reserve
     - 0
     - 21,993
     - -
     - 009
   * - signoff-r22
     - whole sign-off, FAIL
     - +107.1
     - 0
     - +24.9 / +12.9
     - -
     - -
     - 21,993
     - -
     - 009
   * - r23
     - GDS
     - +109.8
     - 0
     - +34.3 / +12.7
     - 3 over reserve
     - 0
     - 21,947
     - 53,537
     - 009
   * - signoff-r23
     - whole sign-off, PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,947
     - 53,537
     - 009
   * - release-r23
     - release sign-off, PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,947
     - 53,537
     - 009
   * - r24
     - GDS, the 1.0 layout rebuilt beside ECO 1
     - +109.8
     - 0
     - +34.3 / +12.7
     - 3 over reserve
     - 0
     - 21,947
     - 53,537
     - 010
   * - eco1-t6
     - ECO 1 trial, sign-off in part: electrical failed
     - -
     - -
     - -
     - 0
     - 0
     - -
     - 53,591
     - 010
   * - eco1-t10
     - ECO 1, GDS
     - +109.9
     - 0
     - - / +12.6
     - 4 over reserve
     - 0
     - 21,954
     - 53,600
     - 010
   * - signoff-r24
     - whole sign-off of 1.0, PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,947
     - 53,537
     - 010
   * - signoff-eco1
     - whole sign-off of ECO 1, PASS
     - +114.3
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,954
     - 53,600
     - 010
   * - release-r24
     - release sign-off of 1.0 rebuilt, PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,947
     - 53,537
     - 010
   * - release-eco1
     - release sign-off of ECO 1, PASS
     - +114.3
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,954
     - 53,600
     - 010
   * - synth-1g
     - synthesis at 1.000 ns
     - -43.1
     - -147.2
     - -
     - -
     - -
     - 19,197
     - 34,446
     - 011
   * - g1-t2
     - 1 GHz, global route
     - +7.5
     - 0
     - - / +15.0
     - 8 over reserve
     - -
     - 22,376
     - -
     - 011
   * - g1-r1
     - 1 GHz, GDS
     - +36.6
     - 0
     - +34.5 / +14.2
     - 17 over reserve
     - 0
     - 22,282
     - 52,638
     - 011
   * - signoff-r25
     - whole sign-off of 1.0 rebuilt, PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,947
     - 53,537
     - 011
   * - signoff-eco1-r25
     - whole sign-off of ECO 1 rebuilt, PASS
     - +114.3
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,954
     - 53,600
     - 011
   * - signoff-1g
     - whole sign-off of the 1 GHz grade, PASS
     - +40.3
     - 0
     - +33.8 / +13.8
     - -
     - -
     - 22,282
     - 52,638
     - 011
   * - release-r25
     - release sign-off of 1.0 rebuilt, PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,947
     - 53,537
     - 011
   * - release-eco1-r25
     - release sign-off of ECO 1 rebuilt, PASS
     - +114.3
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,954
     - 53,600
     - 011
   * - release-1g
     - release sign-off of the 1 GHz grade, PASS
     - +40.3
     - 0
     - +33.8 / +13.8
     - -
     - -
     - 22,282
     - 52,638
     - 011
   * - lp1g-layout
     - the 1 GHz grade's new layout with the bank-input patch, routed (flow's report)
     - +39.6
     - 0
     - - / +12.1
     - 10
     - 0
     - 22,304
     - 53,057
     - 012
   * - lp-r1
     - swap stage on 1.1, guard on the flow's extraction alone; sign-off passed all but the record
     - +60.5
     - 0
     - - / +13.4
     - -
     - -
     - 21,954
     - 53,600
     - 012
   * - lp1g-r1
     - swap stage on the new layout, guard alone; the worst input path 0.2 ps below its start
     - +45.2
     - 0
     - - / +13.4
     - -
     - -
     - 22,304
     - 53,057
     - 012
   * - lp-r2
     - swap stage with 8 ps over the guard and the leaves of paths under it kept; sign-off passed all but the record
     - +67.5
     - 0
     - +36.5 / +13.2
     - -
     - -
     - 21,954
     - 53,600
     - 012
   * - lp1g-r2
     - the same on the new layout; worst input path 0.9 ps over its start
     - +46.3
     - 0
     - +39.9 / +13.4
     - -
     - -
     - 22,304
     - 53,057
     - 012
   * - signoff-r26
     - whole sign-off of 1.0 in the clean make signoff of 1.3, PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,947
     - 53,537
     - 012
   * - signoff-eco1-r26
     - whole sign-off of 1.1 in the same run, PASS
     - +114.3
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,954
     - 53,600
     - 012
   * - signoff-1g-r26
     - whole sign-off of the 1.2 grade in the same run, PASS
     - +40.3
     - 0
     - +33.8 / +13.8
     - -
     - -
     - 22,282
     - 52,638
     - 012
   * - signoff-lp
     - whole sign-off of mre_slice_lp (lp-r2 rebuilt) in the same run, PASS
     - +67.5
     - 0
     - +36.5 / +13.2
     - -
     - -
     - 21,954
     - 53,600
     - 012
   * - signoff-1g-lp
     - whole sign-off of mre_slice_1g_lp (lp1g-r2 rebuilt) in the same run, PASS
     - +46.3
     - 0
     - +39.9 / +13.4
     - -
     - -
     - 22,304
     - 53,057
     - 012
   * - release-lp
     - release sign-off of mre_slice_lp, PASS
     - +67.5
     - 0
     - +36.5 / +13.2
     - -
     - -
     - 21,954
     - 53,600
     - 012
   * - release-1g-lp
     - release sign-off of mre_slice_1g_lp, PASS
     - +46.3
     - 0
     - +39.9 / +13.4
     - -
     - -
     - 22,304
     - 53,057
     - 012
   * - release-r26, release-eco1-r26, release-1g-r26
     - release sign-offs of 1.0, 1.1 and the 1.2 grade on the same layouts, PASS
     - as signoff-r26, -eco1-r26, -1g-r26
     - 0
     - -
     - -
     - -
     - -
     - -
     - 012
   * - sp-r1
     - release 1.4 900 MHz base: new layout with 102 spare groups, then the swap stage; sign-off passed all but the record
     - +64.8
     - 0
     - +38.1 / +12.9
     - -
     - -
     - 21,940
     - 54,378
     - 013
   * - sp1g-r1
     - the 1 GHz base the same way with 104 groups
     - +37.0
     - 0
     - +40.8 / +12.9
     - -
     - -
     - 22,235
     - 54,405
     - 013
   * - eco2-r1
     - ECO 2 in metal only on sp-r1: 48 spares rewired, 94 nets routed
     - +59.4
     - 0
     - +36.4 / +6.9
     - -
     - -
     - 21,940
     - 54,378
     - 013
   * - eco2-1g-r1
     - ECO 2 in metal only on sp1g-r1: 46 spares rewired, 91 nets routed
     - +32.0
     - 0
     - +40.8 / +10.0
     - -
     - -
     - 22,235
     - 54,405
     - 013
   * - signoff-r27
     - whole sign-off of 1.0 in the clean make signoff of 1.4 (r27, all nine layouts rebuilt; stopped before the sign-offs of 1.2 and 1.3), PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,740
     - 53,537
     - 013
   * - signoff-eco1-r27
     - whole sign-off of 1.1 in the same run, PASS
     - +114.3
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,747
     - 53,600
     - 013
   * - signoff-sp
     - whole sign-off of mre_slice_sp (sp-r1 rebuilt) in the same run, PASS
     - +64.8
     - 0
     - +38.1 / +12.9
     - -
     - -
     - 21,940
     - 54,378
     - 013
   * - signoff-1g-sp
     - whole sign-off of mre_slice_1g_sp (sp1g-r1 rebuilt) in the same run, PASS
     - +37.0
     - 0
     - +40.8 / +12.9
     - -
     - -
     - 22,235
     - 54,405
     - 013
   * - signoff-eco2
     - whole sign-off of mre_slice_eco2 (eco2-r1 rebuilt) in the same run, PASS
     - +59.4
     - 0
     - +36.4 / +6.9
     - -
     - -
     - 21,940
     - 54,378
     - 013
   * - signoff-1g-eco2
     - whole sign-off of mre_slice_1g_eco2 (eco2-1g-r1 rebuilt) in the same run, PASS
     - +32.0
     - 0
     - +40.8 / +10.0
     - -
     - -
     - 22,235
     - 54,405
     - 013
   * - release-sp
     - release sign-off of mre_slice_sp, PASS
     - +64.8
     - 0
     - +38.1 / +12.9
     - -
     - -
     - 21,940
     - 54,378
     - 013
   * - release-1g-sp
     - release sign-off of mre_slice_1g_sp, PASS
     - +37.0
     - 0
     - +40.8 / +12.9
     - -
     - -
     - 22,235
     - 54,405
     - 013
   * - release-eco2
     - release sign-off of mre_slice_eco2, PASS
     - +59.4
     - 0
     - +36.4 / +6.9
     - -
     - -
     - 21,940
     - 54,378
     - 013
   * - release-1g-eco2
     - release sign-off of mre_slice_1g_eco2, PASS
     - +32.0
     - 0
     - +40.8 / +10.0
     - -
     - -
     - 22,235
     - 54,405
     - 013
   * - signoff-r28
     - whole sign-off of 1.0 in the clean make signoff r28 (all nine layouts rebuilt; stopped at 2 h 10 min during the sign-offs of 1.1 and ECO 2), PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,740
     - 53,537
     - 013
   * - signoff-sp-r28
     - whole sign-off of mre_slice_sp in the same run, PASS
     - +64.8
     - 0
     - +38.1 / +12.9
     - -
     - -
     - 21,940
     - 54,378
     - 013
   * - signoff-1g-sp-r28
     - whole sign-off of mre_slice_1g_sp in the same run, PASS
     - +37.0
     - 0
     - +40.8 / +12.9
     - -
     - -
     - 22,235
     - 54,405
     - 013
   * - signoff-1g-r28
     - whole sign-off of the 1.2 grade in r28's checkout after the run was stopped, by hand with make signoff's command, PASS
     - +40.3
     - 0
     - +33.8 / +13.8
     - -
     - -
     - 22,075
     - 52,638
     - 013
   * - signoff-lp-r28
     - whole sign-off of mre_slice_lp, by hand as signoff-1g-r28, PASS
     - +67.5
     - 0
     - +36.5 / +13.2
     - -
     - -
     - 21,747
     - 53,600
     - 013
   * - signoff-1g-lp-r28
     - whole sign-off of mre_slice_1g_lp, by hand as signoff-1g-r28, PASS
     - +46.3
     - 0
     - +39.9 / +13.4
     - -
     - -
     - 22,096
     - 53,057
     - 013
   * - signoff-r29
     - whole sign-off of 1.0 in the clean make signoff r29 (all nine layouts rebuilt, every sign-off and own check in one pool), PASS
     - +112.1
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,740
     - 53,537
     - 014
   * - signoff-eco1-r29
     - whole sign-off of 1.1 in the same run, PASS
     - +114.3
     - 0
     - +35.1 / +12.6
     - -
     - -
     - 21,747
     - 53,600
     - 014
   * - signoff-1g-r29
     - whole sign-off of the 1.2 grade in the same run, PASS
     - +40.3
     - 0
     - +33.8 / +13.8
     - -
     - -
     - 22,075
     - 52,638
     - 014
   * - signoff-lp-r29
     - whole sign-off of mre_slice_lp in the same run, PASS
     - +67.5
     - 0
     - +36.5 / +13.2
     - -
     - -
     - 21,747
     - 53,600
     - 014
   * - signoff-1g-lp-r29
     - whole sign-off of mre_slice_1g_lp in the same run, PASS
     - +46.3
     - 0
     - +39.9 / +13.4
     - -
     - -
     - 22,096
     - 53,057
     - 014
   * - signoff-sp-r29
     - whole sign-off of mre_slice_sp in the same run, PASS
     - +64.8
     - 0
     - +38.1 / +12.9
     - -
     - -
     - 21,940
     - 54,378
     - 014
   * - signoff-1g-sp-r29
     - whole sign-off of mre_slice_1g_sp in the same run, PASS
     - +37.0
     - 0
     - +40.8 / +12.9
     - -
     - -
     - 22,235
     - 54,405
     - 014
   * - signoff-eco2-r29
     - whole sign-off of mre_slice_eco2 in the same run, PASS
     - +59.4
     - 0
     - +36.4 / +6.9
     - -
     - -
     - 21,940
     - 54,378
     - 014
   * - signoff-1g-eco2-r29
     - whole sign-off of mre_slice_1g_eco2 in the same run, PASS
     - +32.0
     - 0
     - +40.8 / +10.0
     - -
     - -
     - 22,235
     - 54,405
     - 014
   * - fix-r1
     - release 1.5 900 MHz: new layout of the mended RTL with 103 spare groups, then the swap stage; its
       first sign-off, in parts (fix-s1), passed all but the record and left two mutants alive
     - +70.2
     - 0
     - +40.7 / +13.1
     - 9
     - 0
     - 22,577
     - 54,371
     - 015
   * - fix1g-r1
     - the 1 GHz grade the same way with 103 groups
     - +38.8
     - 0
     - +39.0 / +13.4
     - 7
     - 0
     - 22,572
     - 55,052
     - 015
   * - signoff-fix-r30
     - r30: make signoff from a clean checkout of ec16548, the same DEFs; whole sign-off of mre_slice_fix,
       PASS
     - +70.2
     - 0
     - +40.7 / +13.1
     - -
     - -
     - 22,577
     - 54,371
     - 015
   * - signoff-1g-fix-r30
     - whole sign-off of mre_slice_1g_fix in the same run, PASS
     - +38.8
     - 0
     - +39.0 / +13.4
     - -
     - -
     - 22,572
     - 55,052
     - 015

An overflow "over reserve" counts tracks beyond the capacity that the router's layer adjustments leave,
with real tracks still free on every such edge.

The main figures of each whole sign-off with ``--record`` are kept in ``signoff.csv``.
