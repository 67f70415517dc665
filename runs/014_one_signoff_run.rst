One sign-off run for all nine configurations, release 1.4.1
============================================================

Release 1.4 signed off every configuration, but from three partial runs: r27 at a commit that is not in
this history, r28 stopped at 2 h 10 min, and three sign-offs started by hand in r28's checkout. ``make
signoff`` ran its sign-offs and own checks in two serial streams after the layouts, the older one with
five configurations, and from r28's times that stream alone needed about five and a half hours. Release
1.4.1 changes no design file. It runs the checks that follow the layouts as one pool of jobs, and run r29
is one ``make signoff`` of the whole project from a clean checkout.

The pool
--------

After the shared stages and the two layout streams (releases 1.0 to 1.3 at 8 threads beside release 1.4
at 7, as before, since each DEF depends on its thread count), ``make signoff_pool`` writes a job list and
``scripts/job_pool.py`` runs it. The list holds the nine sign-offs with ``--record``, the nine sets of own
checks, the standby check's bad case on release 1.1's layout (after release 1.1's own checks, whose
activity it reads) and the seven abstract comparisons, which had run inside the layout streams or after
them. Each job has a pinned thread count, a planned memory and a planned run time. Jobs start longest
first, as long as their threads add up to at most 15 and their planned memories to at most 45 GiB, and
every job runs whatever the others give. The pool samples the resident memory of each job's processes
every 2 s, by parent rather than by process group, since the sign-off command starts its tools in
sessions of their own. A job fails on a non-zero exit or when its log lacks the verdict line of its kind
(``SIGNOFF PASS``, ``own checks: N passed, 0 failed``, a bad case failing as expected, ``PASS
footprint``).

The planned memories come from one measurement on r28's layouts, in r28's checkout: the sign-off of
``mre_slice_1g_eco2`` at 5 threads and ``make eco2_1g_own_checks`` at 4, side by side on 21 December from
15:40, with a CI run beside them from 16:00 to 16:27.

.. list-table:: measured once before r29
   :header-rows: 1

   * - job
     - wall
     - CPU
     - peak resident memory
   * - sign-off of ``mre_slice_1g_eco2``, 5 threads
     - 54.8 min
     - 285.2 min (5.2 cores)
     - 14.21 GiB
   * - own checks of ``mre_slice_1g_eco2``, 4 threads
     - 31.3 min
     - 45.5 min (1.5 cores)
     - 1.64 GiB

A sign-off keeps as many cores busy as its thread count, and three of them at 15 GiB each fill both the
cores and the memory. The own checks keep fewer than two cores busy at 4 threads, so they are pinned to
one thread and run as sign-offs end. From these figures, about 2,570 CPU minutes for nine
sign-offs and 410 for nine sets of own checks, about 200 min on 15 cores, after r28's 51 min of layouts,
four hours looked like the floor of a run; r29 below took about half those times.

Run r29
-------

``make signoff`` ran from a clean checkout of e825976 (the pool's commit 9a6f9f0 with the mutant draw report
beside it) with the locked files copied in, ``git status`` clean, an empty ``HOME`` and a bare environment
(``PATH``, ``FLOW_HOME``, ``PYTHON_EXE``, ``LANG``, ``TMPDIR``), on 21 December from 20:38:43 to 22:44:54:
**2 h 6 min**, with no other flow, sign-off or CI run beside it. It exited 0, and its pool's closing line
was ``job_pool: 26 passed, 0 failed``. An earlier start of the same run, at 9a6f9f0, was cut off when its
machine was shut down during its last sign-off; its build folder went with the machine, and nothing in this
record comes from it.

.. list-table:: r29's phases (times from its log)
   :header-rows: 1

   * - phase
     - start
     - end
     - wall
   * - kit, patched sources, shared synthesis, threshold table
     - 20:38:44
     - 20:39:16
     - 0.5 min
   * - layouts and views: releases 1.0 to 1.3 at 8 threads beside release 1.4 at 7
     - 20:39:16
     - 21:08:52
     - 29.6 min (r28: 51 min)
   * - pool: 26 jobs within 15 threads and 45 GiB
     - 21:08:52
     - 22:44:54
     - 96.0 min

The pool's jobs, from ``build/signoff/jobs_table.tsv`` as ``scripts/job_pool.py`` wrote it (wall and CPU in
minutes; peak is the summed resident memory of the job's processes, sampled every 2 s):

.. list-table:: r29's pool
   :header-rows: 1

   * - job
     - threads
     - start
     - end
     - wall
     - CPU
     - peak GiB
     - verdict
   * - ``mre_slice_1g_lp`` sign-off
     - 5
     - 21:08:53
     - 21:35:56
     - 27.1
     - 131.1
     - 14.81
     - SIGNOFF PASS, 28 passed
   * - ``mre_slice_lp`` sign-off
     - 5
     - 21:08:53
     - 21:34:44
     - 25.8
     - 125.7
     - 14.27
     - SIGNOFF PASS, 28 passed
   * - ``mre_slice_eco1`` sign-off
     - 5
     - 21:08:53
     - 21:33:32
     - 24.6
     - 118.0
     - 14.61
     - SIGNOFF PASS, 28 passed
   * - ``mre_slice_1g`` sign-off
     - 5
     - 21:33:32
     - 21:57:08
     - 23.6
     - 115.9
     - 14.03
     - SIGNOFF PASS, 28 passed
   * - ``mre_slice_eco2`` sign-off
     - 5
     - 21:34:44
     - 22:01:19
     - 26.6
     - 129.0
     - 15.35
     - SIGNOFF PASS, 28 passed
   * - ``mre_slice_1g_eco2`` sign-off
     - 5
     - 21:35:56
     - 22:03:40
     - 27.7
     - 134.2
     - 14.47
     - SIGNOFF PASS, 28 passed
   * - ``mre_slice_sp`` sign-off
     - 5
     - 21:57:08
     - 22:22:49
     - 25.7
     - 123.2
     - 15.04
     - SIGNOFF PASS, 28 passed
   * - ``mre_slice_1g_sp`` sign-off
     - 5
     - 22:01:19
     - 22:27:27
     - 26.1
     - 126.7
     - 13.79
     - SIGNOFF PASS, 28 passed
   * - own checks of ``mre_slice_eco1``, ``mre_slice``, ``mre_slice_1g``, ``mre_slice_lp``, ``mre_slice_1g_lp``
     - 1 each
     - 22:03:40
     - 22:15:16 to 22:16:55
     - 11.6 to 13.2
     - 11.9 to 13.6
     - 1.51 to 1.57
     - 6 passed, 0 failed, each
   * - standby check's bad case on release 1.1's layout
     - 1
     - 22:16:55
     - 22:20:53
     - 4.0
     - 4.4
     - 1.53
     - fails on its bad case, as it must
   * - abstract comparisons (seven)
     - 1 each
     - 22:20:53
     - 22:21:07
     - 0.0 each
     - 0.0
     - not sampled (2 s each)
     - ``PASS footprint``, each
   * - own checks of ``mre_slice_sp``, ``mre_slice_1g_sp``, ``mre_slice_eco2``, ``mre_slice_1g_eco2``
     - 1 each
     - 22:15:16 to 22:16:53
     - 22:29:00 to 22:31:21
     - 13.7 to 14.6
     - 14.0 to 15.1
     - 1.57 to 1.65
     - 7 passed, 0 failed, each
   * - ``mre_slice`` sign-off
     - 5
     - 22:22:49
     - 22:44:54
     - 22.1
     - 113.9
     - 15.18
     - SIGNOFF PASS, 27 passed

The pool's closing table::

   configuration      sign-off                                          own checks
   mre_slice          SIGNOFF PASS mre_slice: 27 passed                 own checks: 6 passed, 0 failed
   mre_slice_eco1     SIGNOFF PASS mre_slice_eco1: 28 passed            own checks: 6 passed, 0 failed
   mre_slice_1g       SIGNOFF PASS mre_slice_1g: 28 passed              own checks: 6 passed, 0 failed
   mre_slice_lp       SIGNOFF PASS mre_slice_lp: 28 passed              own checks: 6 passed, 0 failed
   mre_slice_1g_lp    SIGNOFF PASS mre_slice_1g_lp: 28 passed           own checks: 6 passed, 0 failed
   mre_slice_sp       SIGNOFF PASS mre_slice_sp: 28 passed              own checks: 7 passed, 0 failed
   mre_slice_1g_sp    SIGNOFF PASS mre_slice_1g_sp: 28 passed           own checks: 7 passed, 0 failed
   mre_slice_eco2     SIGNOFF PASS mre_slice_eco2: 28 passed            own checks: 7 passed, 0 failed
   mre_slice_1g_eco2  SIGNOFF PASS mre_slice_1g_eco2: 28 passed         own checks: 7 passed, 0 failed
   lp_standby_bad: pass (standby_bad fails on its bad case as expected, exit 0)
   ...
   eco2_1g_footprint: pass (PASS footprint, exit 0)
   job_pool: 26 passed, 0 failed

Each sign-off's checks not applicable were lock, antenna, rebuilt, levels, faults and record, and for
``mre_slice`` frozen too, which it has no start to compare with. The lock is not applicable because the
checkout had no lock folder beside it: the locked files were copied in and ``git status`` showed no change,
and ``signoff lock`` in the working checkout, whose locked files are e825976's, gave ``LOCK PASS`` (0 of 29
locked files missing or changed). Record is not applicable in a run with ``--record``, which writes the
figures: after the run ``git status`` in r29's checkout showed ``runs/signoff.csv`` unchanged, so each of
the nine sign-offs wrote its rows as they stood. The runs are named signoff-r29, signoff-eco1-r29,
signoff-1g-r29, signoff-lp-r29, signoff-1g-lp-r29, signoff-sp-r29, signoff-1g-sp-r29, signoff-eco2-r29 and
signoff-1g-eco2-r29 in ``runs/README.rst``.

Excerpt of signoff-eco2-r29 (``build/signoff/jobs/mre_slice_eco2_signoff.log``; the order is that in which
the checks ended)::

   PASS  frozen       15 of 15 items passed, 176 s
   PASS  equiv        6 of 6 items passed, 283 s
   PASS  lvs          7 of 7 items passed, 302 s
   PASS  electrical   13 of 13 items passed, 365 s
   PASS  slack        36 of 36 items passed, 368 s
   PASS  bench        16 of 16 items passed, 775 s
   PASS  ir           2 of 2 items passed, 1112 s
   PASS  drc          3 of 3 items passed, 1500 s
   PASS  mutants      2 of 2 items passed, 1588 s
   PASS  goals        9 of 9 items passed, 0 s
   N/A   record       21 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mre_slice_eco2: 28 passed; not applicable: lock, antenna, rebuilt, levels, faults, record

DEFs
~~~~

Each of the twelve DEFs came out with the SHA-1 that r27 and r28 gave (``runs/013_spares_eco2.rst``, Sign-off
(run r27), first 12 hex digits there):

.. list-table:: DEFs of r29 (SHA-1 of each file)
   :header-rows: 1

   * - DEF
     - SHA-1 in r29
     - r27 and r28
   * - ``mre_slice``, ``build/flow/mre_slice_final.def``
     - ``5e5f4954c4e4687a52f1e8cd07a483e225766e87``
     - ``5e5f4954c4e4``, same
   * - ``mre_slice_eco1``, ``build/eco1/flow/mre_slice_eco1.def``
     - ``5646c09cbba1408440f12323c5b7612ab65293e2``
     - ``5646c09cbba1``, same
   * - ``mre_slice_1g``, ``build/1g/flow/mre_slice_final.def``
     - ``36f146abb5e944d4cdebc7d28eda0a5abf7dbcfd``
     - ``36f146abb5e9``, same
   * - ``mre_slice_lp``, ``build/lp/flow/mre_slice_lp.def``
     - ``e78d9bbdca3d4931bd7f4b7293fdf147b1a2926a``
     - ``e78d9bbdca3d``, same
   * - ``mre_slice_1g_lp`` (placed and routed), ``build/1g_lp/flow/mre_slice_final.def``
     - ``a607acefa2b26ac5924510bc06c7e230a583d60b``
     - ``a607acefa2b2``, same
   * - ``mre_slice_1g_lp``, ``build/1g_lp/swap/mre_slice_1g_lp.def``
     - ``d8e9cdc2d55870bda85704d7e1527206cf36cd64``
     - ``d8e9cdc2d558``, same
   * - ``mre_slice_sp`` (placed and routed), ``build/sp/flow/mre_slice_final.def``
     - ``6589853305d4d3e484190d9a8d6d7dbba3aaa53c``
     - ``6589853305d4``, same
   * - ``mre_slice_sp``, ``build/sp/swap/mre_slice_sp.def``
     - ``3b5ede804f7bf73cee65237c3cdcccd9309c7d40``
     - ``3b5ede804f7b``, same
   * - ``mre_slice_1g_sp`` (placed and routed), ``build/1g_sp/flow/mre_slice_final.def``
     - ``2cbe0fb3e265d8c75d7b14bde9daf47aa1f30d2b``
     - ``2cbe0fb3e265``, same
   * - ``mre_slice_1g_sp``, ``build/1g_sp/swap/mre_slice_1g_sp.def``
     - ``ad79a44c8865ae77381555cb6cbdbfc53a400e07``
     - ``ad79a44c8865``, same
   * - ``mre_slice_eco2``, ``build/eco2/flow/mre_slice_eco2.def``
     - ``25d58dfaa885bb43080bc8fe76d45834e6c783c5``
     - ``25d58dfaa885``, same
   * - ``mre_slice_1g_eco2``, ``build/1g_eco2/flow/mre_slice_1g_eco2.def``
     - ``59d66dacc57ba81fb4598641c5b37aece63c6bb8``
     - ``59d66dacc57b``, same

Where the time went
~~~~~~~~~~~~~~~~~~~

The run took 2 h 6 min, within the aim of four hours. The layouts took 29.6 min against r28's 51 min, at the
same thread counts and with the same DEFs, and each sign-off 22 to 28 min with 114 to 134 CPU minutes,
against 54.8 min and 285.2 CPU minutes for the sign-off of ``mre_slice_1g_eco2`` measured on r28's layouts
earlier the same day; the own checks took 12 to 15 min at one thread against 31 min at four. The same work
took about half the CPU time; why was not traced, and the plan above is from the slower figures. In the
pool, three sign-offs ran side by side from 21:08:53 to 22:03:40, two until 22:22:49, and the own checks
took the freed threads from 22:03:40. The planned minutes are r28's, measured at 8 threads, under which the
``mre_slice`` sign-off (30) sorted after the own checks (31): it started at 22:22:49, when a slot was free,
and ran alone from 22:31:21 to 22:44:54, 13.6 min with 5 of the 15 threads in use. The pool's jobs held
1,271 thread-minutes (wall time times pinned threads), 84.7 min on 15 threads, against its 96.0 min; no
order of these jobs within 15 threads ends before that bound, and none was run to test one.

Peak memory
~~~~~~~~~~~

Sign-offs peaked at 13.79 to 15.35 GiB, against the 15 GiB planned from the one measurement (14.21 GiB): the
three highest sum to 45.6 GiB on this 47 GiB machine. Whether peaks of three sign-offs ever fell together
was not recorded; ``free`` read at 21:45 and 22:05 showed 17 and 20 GiB available. Own checks peaked at 1.51
to 1.65 GiB against 2 GiB planned, and the standby bad case at 1.53 GiB. The abstract comparisons ended
within the pool's 2 s sampling and have no peak.

Mutant 13
~~~~~~~~~

``scripts/mutant_draws.py 13`` on the nine sign-off folders (each ``mutants/mutants.csv`` and the analysis
logs in ``mutants/proofs``):

.. list-table:: mutant 13 in r29's draws
   :header-rows: 1

   * - configuration
     - mutant 13
     - verdict
     - analysis
   * - ``mre_slice``
     - drawn (all); clock gate ``clk`` stuck at 0 at a RAM clock pin
     - caught (test=errors)
     - first proof: counterexample, 4 s wall; no idle-pin analysis (caught by the bench)
   * - ``mre_slice_eco1``
     - drawn (all); clock gate ``clk`` stuck at 0 at a RAM clock pin
     - caught (test=fanout_one)
     - first proof: counterexample, 26 s wall; no idle-pin analysis (caught by the bench)
   * - ``mre_slice_1g``
     - drawn (all); clock gate ``clk`` stuck at 0 at a RAM clock pin
     - caught (test=fanout_one)
     - first proof: counterexample, 23 s wall; no idle-pin analysis (caught by the bench)
   * - ``mre_slice_lp``
     - drawn (all); clock gate ``clk`` stuck at 0 at a RAM clock pin
     - caught (test=fanout_one)
     - first proof: counterexample, 7 s wall; no idle-pin analysis (caught by the bench)
   * - ``mre_slice_1g_lp``
     - drawn (all); ``reader_count`` bit 1 stuck at 1
     - set aside
     - first proof: counterexample, 13 s wall; idle pins: proved (PDR 5.40 s), 12 s wall; strict: did not finish (last line at 16.99 s, CPU limit 19 s), 20 s wall
   * - ``mre_slice_sp``
     - drawn (all); ``reader_count`` bit 1 stuck at 1
     - set aside
     - first proof: counterexample, 6 s wall; idle pins: proved (PDR 5.40 s), 11 s wall; strict: did not finish (last line at 16.84 s, CPU limit 19 s), 27 s wall
   * - ``mre_slice_1g_sp``
     - drawn (all); ``reader_count`` bit 1 stuck at 1
     - set aside
     - first proof: counterexample, 4 s wall; idle pins: proved (PDR 5.70 s), 8 s wall; strict: did not finish (last line at 17.59 s, CPU limit 19 s), 20 s wall
   * - ``mre_slice_eco2``
     - drawn (all); ``reader_count`` bit 1 stuck at 1
     - set aside
     - first proof: counterexample, 13 s wall; idle pins: proved (PDR 5.47 s), 8 s wall; strict: did not finish (last line at 17.16 s, CPU limit 19 s), 19 s wall
   * - ``mre_slice_1g_eco2``
     - drawn (all); ``reader_count`` bit 1 stuck at 1
     - set aside
     - first proof: counterexample, 22 s wall; idle pins: proved (PDR 4.53 s), 6 s wall; strict: did not finish (last line at 17.21 s, CPU limit 19 s), 19 s wall

On release 1.0's and 1.1's RTL (``mre_slice``, ``mre_slice_eco1``, ``mre_slice_1g``, ``mre_slice_lp``),
draw number 13 is a different change: ``control_core.g_link[0].link_arbiter.u_clock_gate.clk`` stuck at 0
at the clock pin of ``cell_buffer.g_bank[0].ram_upper.ram``, which the bench catches. On the RTL with the
bank-input patch (the other five), it is bit 1 of ``reader_count[r] - 3'd1`` stuck at 1 in
``mre_cell_buffer.sv``: its first proof finds that it changes the design, and the analysis on a RAM's idle
pins (``signoff help function``, mutants) then proves, with PDR after ABC's register correspondence, that
all it changes is the RAM pins while idle, so it is set aside. The strict form of that analysis never
finished: it was cut at its CPU limit of 19 s (``prlimit --cpu=19`` in its command file) in all five.
The proof that decided took 4.53 to 5.70 s of CPU here.

The cause of the two verdicts is that limit. The sign-off command's help says that on a large design the
analysis may not finish, and the mutant then stays a survivor; each proof runs under a CPU-time limit,
and the verdict turns on whether PDR ends within it. In r29, with three sign-offs side by side, every draw
of the bank-input RTL ended within it. The runs in which mutant 13 survived (signoff-eco2, signoff-1g-eco2,
release-sp and release-1g-eco2, in r27's checkout with release runs and CI beside them) did not keep their
analysis logs, so that their proofs ran out of the limit there is inferred from the help and from these
logs, not shown. The own bank-idle test (``make own_bank_idle_mutant13``, in CI) stays as the answer to
this mutant whatever the draw says: it applies the change to a copy of the RTL, and the bank-idle test
fails on it.

CI's closing line
-----------------

``make ci`` now ends with a line that counts the steps and names each one that failed, and it stamps each
step's start. ``.ci/run`` on a clean clone of 28efe45 with an empty ``HOME``, with one step made to fail
in the clone (the expected closing line of the pool's bad case shortened, not committed), ran 31 steps in
27 min 15 s, with the memory measurement above beside it, and ended::

   job_pool: 4 passed, 3 failed: failed_signoff, failed_own, silent_own
   job_pool_bad: closing line is not: job_pool: 4 passed, 3 failed: failed_signoff, failed_own
   ci step job_pool_bad: FAIL
   ci: 30 passed, 1 failed: job_pool_bad

The pool's bad case (``make job_pool_bad``, in CI) gives it a list with a failed sign-off, failed own
checks and a job that exits 0 without its verdict line, beside jobs that pass, one of which waits for a
failed job. The pool must exit 1 and name exactly those three.

After r29, ``.ci/run`` on a clean clone of c399f9d (r29's records) with an empty ``HOME`` and nothing beside
it passed 31 of 31 steps in 14 min 12 s and ended ``ci: 31 passed, 0 failed``.

Free spares in the hand-off views
---------------------------------

``make eco2_views`` and ``make eco2_1g_views`` now run the spare report on the ECO layout and hand over
``mre_slice_free_spares.txt`` beside the other views: a title line naming the layout and the generator, then
each free spare's instance, cell and lower left corner in um. The report must pass, and on release 1.3's
layout, which holds no spares, it fails and leaves no list. In r29, ``make eco2_views`` handed over 1,379
free spares and ``make eco2_1g_views`` 1,408, as the own spare reports of the same layouts count them (49
and 48 used).

Weaknesses and what went unchecked
----------------------------------

- The pool plans each job from figures measured once: sign-off memory from one sign-off measured before r29
  (14.21 GiB), below r29's peaks of up to 15.35 GiB, and run times from r28 at 8 threads, which put the
  ``mre_slice`` sign-off after the own checks. A job that needs more memory than planned is not stopped or
  held back; the budget of 45 GiB leaves 2 GiB of this machine's 47.
- Memory is sampled every 2 s and by process tree, so a shorter peak is missed, and jobs that end within
  2 s, the abstract comparisons here, show no peak.
- r29's times are half those measured on the same jobs earlier that day; the cause was not traced, so how
  long the run takes on another day is not known from one run.
- The lock was compared by ``signoff lock`` in the working checkout, not inside r29's sign-offs, whose
  checkout had no lock folder beside it.
- Mutant 13's verdict on the bank-input RTL depends on a proof that ends within a CPU-time limit; r29 set it
  aside in all five draws, earlier runs left it a survivor in four, and their logs were not kept. The own
  bank-idle test answers it.
- The floorplan check is not part of ``make signoff``; CI runs it on the 900 MHz layout only.
