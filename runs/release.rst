Release runs
============

Three sets of runs judge the layouts that ship. The first (``rel-0``)
ran in the working checkout on the layouts of route-10 and b0-1: the A0
top's whole run with ``--record`` and ``signoff run --release`` on the
other three configurations. The second, ``rel-1``, is ``make signoff
SIGNOFF_FLAGS=--release`` from a clean clone of commit 34556b1 with an
empty build/, which builds both revisions at both levels from the committed
files and runs the four configurations as release runs beside the own
checks. Commit 34556b1 is release 1.0. The third, ``rel-2``, is the same
command from a clean clone of commit b429b80, release 1.1. After rel-2,
a rebuild of the 1.1 layouts in the working checkout gave a second DRC
draw on each top (``drc-4``, ``drc-5``) and renewed runs/signoff.csv
(``rec-1``).

A release run applies the release bars: an item that the pending list
holds open fails. The tops' outline goals are open, so no top can pass a
release run; every other check is judged as in a whole run.

Release 1.1: make signoff from a clean clone (rel-2)
----------------------------------------------------

Release 1.1 changes the top's clock tree and routing stages (a buffer at
every slice clock pin, delays at the roots of the top's own subtrees,
threshold swaps on extracted wires; runs/a0_closure.rst) and lets six
single global-route tracks through to detailed routing. The RTL, the
slice's flow and every pin are those of release 1.0. Commits after
a95e0b6 up to b429b80 change records and documents only.

Before the first change of 1.1, the locked files were copied again (their
content was unchanged), ``signoff lock`` gave LOCK PASS and ``signoff run
--only lock`` passed. On the machine that ran rel-2, the lock was checked
again on b429b80 in the same way, with the same result.

Commit b429b80 was cloned into a new folder on a machine whose build
caches held nothing, with build/ linked to an empty folder, and judged
with::

  make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7

It built A0 and then B0 at both levels with every hand-off view (8
minutes), ran the two slices' release runs side by side (16 minutes), then
the two tops' release runs beside the own checks of both revisions (1 hour
58 minutes; 2 hours 22 minutes in all). The sign-off command compared the
lock here, and its lock check passed in all four runs.

================ ============== ============================================
Configuration    Run            Verdict
================ ============== ============================================
mre_slice-a0     ``--release``  SIGNOFF PASS, 29 passed
mre_slice-b0     ``--release``  SIGNOFF PASS, 30 passed
mre_top-a0       ``--release``  SIGNOFF FAIL, 29 passed, failed: goals
mre_top-b0       ``--release``  SIGNOFF FAIL, 30 passed, failed: goals
own checks A0    make           all pass
own checks B0    make           all pass
================ ============== ============================================

- Both tops failed the two outline goals alone, each under its pending
  row: die_area_um2 2.3481e+05 (A0) and 2.28e+05 (B0) against at most
  1.991e+05, die_aspect 3.221 and 3.3172 against at least 3.8. Every other
  check passed, among them slack at every corner in both modes (A0 setup
  +103.9 ps, hold +10.4 ps; B0 +23.5 ps, +11.9 ps), DRC on the default
  sample of 470 of 2,349 windows, LVS, IR drop 0.53% (VSS, 3.35 mV at
  u_slice2), routing, levels (each top found its slice's release run) and,
  for B0, the frozen check against A0's views.
- The slices gave release 1.0's figures again: setup +59.9 and +49.1 ps,
  hold +10.9 and +12.4 ps (A0, B0).
- Each release run's record check found the figures of runs/signoff.csv,
  which then held release 1.0's, within its bounds: slices 19 of 19 items,
  tops 21 of 21. The A0 top's setup moved from +95.7 to +103.9 ps, its hold
  from +11.7 to +10.4 ps, its wire length from 1,412,860 to 1,399,592 um
  and its cell area from 13,639 to 13,695 um2; B0's top moved by under
  0.3 ps and 0.2%.
- The own checks passed on both revisions. Flat timing, worst of both
  modes: A0 setup +48.9 ps (SS), hold +30.6 ps (SS) and +10.6 ps (FF); B0
  setup +5.7 ps, hold +38.8 ps and +12.6 ps. Clock tree at SS: block
  insertion 584.3 ps and skew 98.1 ps in A0, 560.9 ps and 92.9 ps in B0;
  at FF 357.6 ps and 77.1 ps, 344.1 ps and 71.8 ps; slices 302.6 to 305.9
  ps with 60.4 ps of skew (A0) and 284.0 to 288.0 ps with 51.3 ps (B0).
  Scan shift through all 12 top and 8 slice chains, the four-state reset
  run, utilization 50.29% and 52.37%, channels of 10.04 um, no SLVT cell,
  B0's pins equal to A0's (603 slice and 1,333 block pins) with the pin
  check's self-test, and both B0 netlists proved equivalent to A0's.
- The working build of a95e0b6 had given the same figures for the own
  checks (route-11, b0-2, runs/a0_closure.rst).
- The top's routing stage reported a setup slack of -2,600.8 ps before
  its last repair. Read again on rel-2's routed A0 top (13_finish.odb,
  extracted wires, SS): worst setup +96.2 ps and hold +10.6 ps with scan_en
  held at 0, and -2,604.6 ps with scan_en free, the worst path running
  from the scan_en port to u_slice5's scan_en pin at the functional
  period. The last repair runs with scan_en free so that it sees the
  scan-enable tree's slew, so its setup figure counts paths that only the
  shift mode times, and it ended short of its setup target. Sign-off times
  scan_en in shift mode, where it passed.

Report lines of rel-2::

  SIGNOFF PASS mre_slice-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mre_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL mre_top-b0 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL mre_top-a0 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Excerpt of rel-2's mre_top-a0 log (build/signoff/mre_top.log; the pending
reasons are cut short here)::

  PASS  lvs          7 of 7 items passed, 844 s
  PASS  drc          3 of 3 items passed, 3391 s
          note: the deck ran on 470 of the die's 2349 windows; --seed draws others
  PASS  slack        36 of 36 items passed, 3460 s
  PASS  ir           2 of 2 items passed, 6920 s
  PASS  routing      6 of 6 items passed, 7063 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        2 of 4 items passed, 0 s
          fail die_area_um2: 2.3481e+05 (at most 1.991e+05) [open: ...]
          fail die_aspect: 3.221 (at least 3.8) [open: ...]
  PASS  record       21 of 21 items passed, 0 s

DRC draws on the 1.1 tops (drc-4, drc-5)
----------------------------------------

After rel-2, both revisions were built again in the working checkout at
commit 1523019 (whose files differ from b429b80's in records alone) on
another machine, with build/ empty (``make signoff-build THREADS=8``; the
layout pictures came out byte for byte unchanged), and the drc check drew
a second sample on each top, in two ``--only drc`` runs side by side::

  signoff run signoff/mre_top.toml -j 6 -D build=build -D rev=a0 --only drc --seed 2 --out build/signoff/drc_a0_seed2
  signoff run signoff/mre_top-b0.toml -j 6 -D build=build -D rev=b0 --only drc --seed 2 --out build/signoff/drc_b0_seed2

====== =========== ================= ========= ===========================
Top    Draw        Windows           Time      Result
====== =========== ================= ========= ===========================
A0     default     470 of 2,349      57 min    pass, 0 markers (rel-2)
A0     seed 2      470 of 2,349      49 min    pass, 0 markers (drc-4)
B0     default     470 of 2,349      \-        pass, 0 markers (rel-2)
B0     seed 2      470 of 2,349      48 min    pass, 0 markers (drc-5)
====== =========== ================= ========= ===========================

Each draw also passed the GDS checks against the database. The 254,379
(A0) and 249,119 (B0) markers in the 15 rules that stock blocks break too
are not judged. As for release 1.0, the command does not say which windows
a draw judged, so together the two draws judged at most 940 of the 2,349
windows (40%) of each top. Seed 3 was not run on the 1.1 tops.

The record renewed from the 1.1 layouts (rec-1)
-----------------------------------------------

On the same rebuild, runs/signoff.csv was renewed for the four
configurations, so that it holds release 1.1's figures rather than 1.0's.
First the two slices' whole runs (``make signoff-slices``, no flag) gave
SIGNOFF PASS again (29 and 30 passed, record 19 of 19 each) and wrote the
slice reports that the tops' power check reads. Then each configuration
ran the checks that give the recorded layout figures, with ``--record``::

  signoff run signoff/<config>.toml -j N -D build=build -D rev=<rev> --record --only placement,routing,power,slack --out build/signoff/rec_<level>_<rev>

(the slices at 3 threads one after the other, the two tops at 7 threads
side by side). Each wrote its 8 figures to runs/signoff.csv; the bench,
size and exception rows were left as they were. The figures are rel-2's:

============ ========== ========= ============ ========= =============
Config       Setup ps   Hold ps   Cell um2     Power mW  Wire um
============ ========== ========= ============ ========= =============
mre_slice-a0 +59.9      +10.9     4,268.8      37.53     195,638
mre_slice-b0 +49.1      +12.4     4,239.7      37.52     198,059
mre_top-a0   +103.9     +10.4     13,695.3     323.90    1,399,592
mre_top-b0   +23.5      +11.9     13,716.2     323.53    1,434,617
============ ========== ========= ============ ========= =============

The slice B0 rows did not change (they were written from the same layout
for release 1.0). The slice A0 rows had been written from route-5's
layout, before route-9; its setup row moves from +55.2 to +59.9 ps.

CI (``.ci/run``, the README's test command) passed from clean clones with
an empty HOME: of 1523019 (1,410 s) and of 0dc5142, the commit that renewed
the record (746 s, with a bare PATH as well).

Runs in the working checkout
----------------------------

The slices' layouts are those of route-9 (A0) and b0-1 (B0), the tops'
those of route-10 and b0-1. A clean clone of commit eae2ebd, built from an
empty build/ with ``make signoff-build THREADS=4``, gave the same DEF,
netlists, SPEF, LEF and Liberty views byte for byte, and the same GDS but
for the dates in its library and cell headers.

================ ============== ============================================
Configuration    Run            Verdict
================ ============== ============================================
mre_slice-a0     ``--release``  SIGNOFF PASS, 29 passed
mre_slice-b0     ``--release``  SIGNOFF PASS, 30 passed
mre_top-b0       ``--release``  SIGNOFF FAIL, 30 passed, failed: goals
mre_top-a0       ``--record``   SIGNOFF FAIL, 28 passed, failed: record,
                                open: goals
================ ============== ============================================

- mre_top-b0 failed only the two outline goals: die_area_um2 2.28e+05
  against at most 1.991e+05, die_aspect 3.3172 against at least 3.8.
- mre_top-a0 wrote its 19 figures to runs/signoff.csv (setup +95.7 ps,
  hold +11.7 ps, die_aspect 3.221). Its record check failed with "nothing
  fails under the pending row mre_top-a0:record: remove the row": the run
  settled the row that called for it. The row was removed with the record
  (commit c893e8e).
- DRC judged the default sample of 470 of the top's 2,349 windows in both
  top runs and passed. The two extra ``--seed`` draws were not run beside
  them: a third sign-off process beside two whole top runs would pass the
  memory that two of them already take (40.5 GB of 47 at the peak). They
  ran after rel-1 (DRC draws, below).

make signoff from a clean clone (rel-1)
---------------------------------------

Commit 34556b1 was cloned into a new folder, with build/ linked to an
empty folder on a machine whose build caches held nothing, and judged
with::

  make signoff SIGNOFF_FLAGS=--release THREADS=8 SIGNOFF_JOBS=7

It built A0 and then B0 at both levels from the committed files with every
hand-off view (10 minutes), ran the two slices' release runs side by side
(25 minutes), then the two tops' release runs beside the own checks of
both revisions (100 minutes; 2 hours 14 minutes in all). The hand-off
views of both revisions stood in build/handoff afterwards. The sign-off
command compared the lock here, and its lock check passed in all four
runs.

================ ============== ============================================
Configuration    Run            Verdict
================ ============== ============================================
mre_slice-a0     ``--release``  SIGNOFF PASS, 29 passed
mre_slice-b0     ``--release``  SIGNOFF PASS, 30 passed
mre_top-a0       ``--release``  SIGNOFF FAIL, 29 passed, failed: goals
mre_top-b0       ``--release``  SIGNOFF FAIL, 30 passed, failed: goals
own checks A0    make           all pass but clock-tree (block skew 105.9 ps)
own checks B0    make           all pass but clock-tree (block skew 100.7 ps)
================ ============== ============================================

- Each release run's record check found the figures of runs/signoff.csv
  again (slices: 19 of 19 items; tops: 21 of 21, among them A0's setup
  +95.7 ps, hold +11.7 ps and die_aspect 3.221, B0's setup +23.6 ps and
  hold +12.2 ps). The layouts are those of route-9 (A0 slice), route-10
  (A0 top) and b0-1 (B0), built again: slice setup +59.9 and +49.1 ps,
  hold +10.9 and +12.4 ps, as recorded.
- Both tops failed the two outline goals alone, each under its pending
  row: die_area_um2 2.3481e+05 (A0) and 2.28e+05 (B0) against at most
  1.991e+05, die_aspect 3.221 and 3.3172 against at least 3.8. Every other
  check passed, among them slack at every corner in both modes, DRC on the
  sample of 470 of 2,349 windows, LVS, IR drop 0.53%, levels (each top
  found its slice's release run) and, for B0, the frozen check against
  A0's views.
- The own checks gave the figures of the targets table: flat timing
  (A0 setup +48.9 ps, hold +12.3 ps at FF; B0 +8.2 ps, +10.5 ps), scan shift
  through all 12 top and 8 slice chains on both revisions, the four-state
  reset run, utilization 50.29% and 52.37%, channels of 10.04 um, no SLVT
  cell, B0's pins equal to A0's (603 slice and 1,333 block pins) with the
  pin check's self-test, and both B0 netlists proved EQUIVALENT to A0's by
  the equivalence tool. The clock-tree check failed on block skew alone:
  105.9 ps (A0) and 100.7 ps (B0) against 100 ps, the pending row.
- CI (``.ci/run``) passed from another clone of 34556b1 with an empty HOME
  on the same machine, beside the build (20 minutes).

An earlier clean-clone run, of commit c893e8e, ended both slices in SIGNOFF
PASS and the own checks as above, but its two top runs were cut off when
its machine was shut down, and gave no verdict.

DRC draws on the A0 top
------------------------

After rel-1, the drc check ran twice more on rel-1's A0 top, in two
``--only drc`` runs side by side, with nothing else running::

  signoff run signoff/mre_top.toml -j 6 -D build=build -D rev=a0 --only drc --seed N --out build/signoff/drc_seedN

=========== ================= ========= ===========================
Draw        Windows           Time      Result
=========== ================= ========= ===========================
default     470 of 2,349      61 min    pass, 0 markers (rel-1)
seed 2      470 of 2,349      52 min    pass, 0 markers
seed 3      470 of 2,349      53 min    pass, 0 markers
=========== ================= ========= ===========================

Each draw also passed the GDS checks against the database (no wire, via,
pin or cell missing or different). The 258,132 and 258,733 markers in the
15 rules that stock blocks break too are not judged. The command reports
how many windows a draw judged, not which, so the overlap of the three
draws is not known: together they judged at most 1,410 of the 2,349
windows (60%). B0's top was judged on the default draw alone.

Report lines
------------

In the working checkout::

  SIGNOFF PASS mre_slice-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mre_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL mre_top-b0 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL mre_top-a0 (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, faults

Rel-1::

  SIGNOFF PASS mre_slice-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mre_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL mre_top-b0 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL mre_top-a0 (not signed off): 29 passed; failed: goals; not applicable: frozen, antenna, rebuilt, faults

Excerpt of rel-1's mre_top-a0 log (build/signoff/mre_top.log; the pending
reasons are cut short here)::

  PASS  lvs          7 of 7 items passed, 995 s
  PASS  drc          3 of 3 items passed, 3675 s
          note: the deck ran on 470 of the die's 2349 windows; --seed draws others
  PASS  slack        36 of 36 items passed, 3820 s
  PASS  ir           2 of 2 items passed, 6297 s
  PASS  routing      6 of 6 items passed, 6519 s
  PASS  levels       1 of 1 items passed, 0 s
  FAIL  goals        2 of 4 items passed, 0 s
          fail die_area_um2: 2.3481e+05 (at most 1.991e+05) [open: ...]
          fail die_aspect: 3.221 (at least 3.8) [open: ...]
  PASS  record       21 of 21 items passed, 0 s
