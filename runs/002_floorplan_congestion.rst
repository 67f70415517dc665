Floorplan and global-route congestion
=====================================

The first placed run of synth-18 on the planned outline (core 262.01 x 174.96 um, 1.5:1) met timing at
placement but overflowed at global route by 445 tracks, 279 of them on M6, at the mouths of the cell-buffer
channels and below the middle of the macro row (DR-8).

Diagnosis
---------

- Each M2-to-M9 via stack of the first grid closed M4 and M6 tracks along its strap, and those straps
  stood over the channels and the middle of the south band: walls across the path of the write buses.
- A channel guide kept every other cell out of the channel, so the repeaters that placement added on the
  write buses landed below the row, and the buses entered the channels from below. 905 of the 2,037 nets
  in the overflowing cells were write-bus nets.
- About 1,700 read-bus nets cross the middle of the south band just below the row.

Fixes
-----

- Rails tied to M5 straps only (0.312 um at 5.42 um, one eighth of the bank-pair pitch, with extra pairs
  in each channel), an M8 and M9 mesh across the core (M8 1.6 um at 10.8 um, M9 1.6 um at 21.7 um, pins
  on M9), and M5-to-M8 stacks of at most four cut rows.
- Soft blockages at the four channel mouths, and the read-register guide cut back to the foot of each
  channel, so that the write selection and repeaters sit in the upper channel and the write buses cross
  the row on M6 as planned.
- A 3 um soft strip along the foot of the row and a band of 30% density below it, reaching east to the
  egress column, lifted before legalization.
- Global-route reserve of 0.25 on M2 and M3 and 0.15 on M4 to M7.

Results
-------

.. list-table::
   :header-rows: 1

   * - run
     - change
     - overflow (M2/M3/M4/M5/M6/M7)
     - setup slack at placement
     - utilization
   * - place-1
     - first grid and guides
     - 445 (20/29/79/18/279/20)
     - +73.9 ps
     - 48.0%
   * - t1
     - rails to M5 only, M8/M9 mesh
     - 186 (24/34/54/11/59/4)
     - +89.8 ps
     - 48%
   * - t7
     - mouth blockages, shorter guides
     - 107 (18/0/48/0/41/0)
     - +136.5 ps
     - 48%
   * - t22
     - layer reserve, soft strip
     - 65 (18/0/27/0/18/2)
     - +100.4 ps
     - 48%
   * - place-14
     - 30% density band to the egress column
     - 16 (1/6/1/0/8/0)
     - +101.7 ps
     - 48.2%

Rejected at global route: placement density 0.50, 0.55 and 0.58 (201, 62 and 47 tracks), a routability
target of 0.85 (143), M8 at 5.4 um (338), full-width M3 pads on the rail stacks (188), no channel guides
(232, with the read registers drifting to the north-east corner behind 900 repeaters), and a 30 um band
(47).

The static drop of this grid, estimated on the placed design fed at its M9 pins with the macros at the
specification's powers and cells at default activity, is 11.8 mV (1.53%) on VDD and 11.1 mV (1.44%) on VSS
at FF and 0.77 V. This is an estimate: the clock tree and the workload's activity are not in it.

Open: 16 tracks of overflow remain, each one track over, at the top edge of the read-register guides, east
of bank pair 3 and at the pin edge of bank pair 2. Zero overflow is not reached (DR-8).
