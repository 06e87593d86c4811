Release runs
============

Two sets of runs judge the layouts that ship. The first ran in the working
checkout on the layouts of route-10 and b0-1: the A0 top's whole run with
``--record`` and ``signoff run --release`` on the other three
configurations. The second is ``make signoff SIGNOFF_FLAGS=--release`` from
a clean clone with an empty build/, which builds both revisions at both
levels from the committed files and runs the four configurations as
release runs beside the own checks.

A release run applies the release bars: an item that the pending list
holds open fails. The tops' outline goals are open, so no top can pass a
release run; every other check is judged as in a whole run.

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
  top runs and passed. The two extra ``--seed`` draws were not run: a
  third sign-off process beside two whole top runs would pass the memory
  that two of them already take (40.5 GB of 47 at the peak).

Report lines
------------

::

  SIGNOFF PASS mre_slice-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
  SIGNOFF PASS mre_slice-b0: 30 passed; not applicable: antenna, rebuilt, levels, faults
  SIGNOFF FAIL mre_top-b0 (not signed off): 30 passed; failed: goals; not applicable: antenna, rebuilt, faults
  SIGNOFF FAIL mre_top-a0 (not signed off): 28 passed; failed: record; open: goals; not applicable: frozen, antenna, rebuilt, faults
