Third whole sign-off of the slice
=================================

The slice of ``becc295`` (SRAM clocks and gated branches balanced, port
buffers open to design repair) was built to GDS and judged by a whole
``signoff run`` with ``--record`` on a copy of its build. It ended in
SIGNOFF PASS, and the figures went to runs/signoff.csv.

::

  PASS  slack        36 of 36 items passed
  PASS  clocks       10 of 10 items passed
  PASS  ir           2 of 2 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 40 of the die's 200 windows; --seed draws others
  PASS  gatesim      24 of 24 items passed
  PASS  mutants      2 of 2 items passed
  figures: ... synth_cells=19751 die_area_um2=19702 core_area_um2=19064
    cell_area_um2=4220.3 power_mw=37.369 period_ns=1.176
    setup_slack_ns=0.055212 hold_slack_ns=0.012409
  SIGNOFF PASS mre_slice-a0: 27 passed; not applicable: frozen, antenna,
    rebuilt, levels, goals, faults, record

An earlier run on the slice of ``a382352``, with the SRAM clocks balanced but
not yet the gated branches, had also ended in SIGNOFF PASS (setup +50.3 ps).

================= ============ ============ ============ ============
Slice             Setup        Hold         Power        Skew (own)
================= ============ ============ ============ ============
``655c6e4``       +68.0 ps     +12.2 ps     37.36 mW     113.1 ps
``becc295``       +55.2 ps     +12.4 ps     37.37 mW     55.9 ps
================= ============ ============ ============ ============

Setup fell by 13 ps because the SRAM clock pins, which used to arrive up to
40 ps after the flops, now arrive with them, which takes time from the
paths that start at the SRAMs. The mutation check passed its bars with four
surviving mutants, which the notes name (survivors 4, 13, 30 and 99); each
is taken up in tb/README.rst.

The DRC deck ran on a sample of 40 windows; the rest of the die was not
checked by this run.
