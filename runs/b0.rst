Revision B0
===========

B0 takes 29 rows (7.83 um) off the north edge of the block and of every
slice. It starts from A0's stitched scan netlists at both levels and
repeats placement onward, with A0's pins. The RTL and every A0 script path
are unchanged, so ``make`` with ``REV=a0`` still rebuilds A0 exactly (the
slice's finished layout came out byte for byte the same at 4, 6 and 8
threads).

First build and its faults
--------------------------

- Pins. B0 first placed its pins by name from A0's pin file. Every slice
  pin came out 1 nm deeper than A0's (0.038 against 0.037 um), and the
  sign-off's frozen check failed on 552 of them. The pin stage now copies
  A0's shapes from A0's pin stage, and both the frozen check and our pin
  freeze check pass (603 slice pins, 1,333 block pins).
- Logic. B0's timing repair rebuilt cones of logic (1,196 registers whose
  fan-in differed from A0's), which the frozen logic check refuses. B0's
  sessions now take the router's keep-logic setting, so the repairs only
  size, buffer and clone. The frozen start is A0's stitched, placed layout
  (``8_scan_stitch.def``).
- Record. The first whole run of the B0 slice passed 29 checks and failed
  record, because runs/signoff.csv had no row for mre_slice-b0. The second
  run, with ``--record``, ended in SIGNOFF PASS and wrote the rows.
- The top's frozen table first left VDD and VSS out of the pin check. The
  check then failed because nothing matched the exception, so it was
  removed.
- At the top, B0's global route left 8 single tracks over at first; with
  the pins copied exactly it left 3, within the allowance of 4.

Results
-------

========================== ======================= =======================
Figure                     mre_slice-b0            mre_top-b0
========================== ======================= =======================
setup, hold (sign-off)     +49.1 ps, +12.4 ps      +23.6 ps, +12.2 ps
setup, hold (flow, SS/FF)  +42.4 ps, +13.7 ps      +8.2 ps, +13.2 ps
flat timing (own check)    \-                      setup +8.2 ps, hold +10.5 ps
utilization                52.37% (scan netlist)   \-
insertion, skew            293.1 ps, 51.3 ps       552.4 ps, 100.7 ps
IR drop                    1.66%                   0.53%
DRC                        pass, 38 of 190 windows pass, sampled windows
pins against A0            603 equal               1,333 equal
netlist against A0         proved equal            proved equal
verdict                    SIGNOFF PASS            SIGNOFF OPEN (goals)
========================== ======================= =======================

B0's top meets setup by 8 ps in the flow. Its repairs may not rebuild
logic, and A0's remapped cones are not in the stitched netlist that B0
starts from, so it has 68 ps less margin than A0's top (+76.6 ps). The
netlists were proved equal register by register with the equivalence tool
(``make REV=b0 equivalence``), and a copy of B0's slice netlist with one
AND gate turned into an OR failed the proof.

Report lines
------------

The last line of each whole run (``build/signoff/NAME.log``)::

    SIGNOFF PASS mre_slice-a0: 29 passed; not applicable: frozen, antenna, rebuilt, levels, faults
    SIGNOFF PASS mre_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record
    SIGNOFF FAIL mre_top-a0 (not signed off): 27 passed; failed: ir, record; open: goals; not applicable: frozen, antenna, rebuilt, faults
    SIGNOFF OPEN mre_top-b0 (not signed off): 29 passed; open: goals; not applicable: antenna, rebuilt, faults, record

From the B0 top's run::

    PASS  frozen       3 of 3 items passed, 351 s
    PASS  drc          3 of 3 items passed, 4106 s
            note: the deck ran on 470 of the die's 2349 windows; --seed draws others
    PASS  ir           2 of 2 items passed, 6339 s
    PASS  levels       1 of 1 items passed, 0 s
    OPEN  goals        6 of 8 items passed, 0 s
            fail die_area_um2: 2.28e+05 (at most 1.991e+05)
            fail die_aspect: 3.3172 (at least 3.8)

The DRC of both tops covered the default sample of 470 windows only. The
two further ``--seed`` draws were not run.
