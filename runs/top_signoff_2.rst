Second and third whole sign-off of the top
==========================================

The first run (runs/top_signoff_1.rst) left five open failures. Each was
traced to its cause and mended before the next layout:

- The reset crossing failed because synthesis had merged the test-mode
  bypass of the core reset into the next-state gates of 11 handshake
  registers, with a consensus term that case analysis cannot cut. The
  bypass is now two kept kit cells in ``reset_bypass`` (``cb6dce9``).
- Shift-mode hold missed by 67.6 ps from ``rst_core_n`` into the first
  stage of its synchronizer, which nothing reads in test mode. That stage
  now has no hold check in shift mode, as in func, and assertions in
  ``mre_reset`` show that each reset follows its pin in test mode
  (``8017e6a``).
- The flat check on the next layout then found a shift-only path from
  ``rst_core_n`` through the bypass into the reset pipeline, 11 ps short of
  hold at FF, which no func-mode repair sees. The flow now reads the top's
  constraints in a mode of its own, func with test_mode free (``61c3896``).
- Five port buffers on the scan outputs drove up to 108 fF of wire. They were
  kept whole from every repair; design repair may now size them and buffer
  the wire behind them (``a382352``).

Second run
----------

The top of ``becc295`` was judged by a whole run. It was stopped after DRC,
once these results were in:

::

  PASS  bench, equiv, coverage, gatesim, rtl, mutants, lvs, grid, placement,
        power, parasitics, corners, macros, drc
  FAIL  crossings    fail pending/reset/rst_core_n: nothing fails under the pending row
  FAIL  slack        fail pending/hold/shift/*: nothing fails under the pending row
  FAIL  electrical   fail pending/capacitance/*: nothing fails under the pending row
        fail slew/func/SS: 21 pins over; worst load_slew31807/A 0.3812 ns (at most 0.32),
        u_egress1.window_busy[3]$_SDFF_PP0_/SE 0.3796 ns (at most 0.32)

The crossing, the shift hold and the capacitance were mended, and only their
pending rows failed. The new slew failure is one net of the scan-enable tree,
a BUFx2 that drives 20 SE pins. The timer computes no slew behind a constant,
so with scan_en held at 0 no repair of the flow had seen it; in a session
with scan_en free the same net read 375 ps. The routed repair of the top now
runs with scan_en free (``2034956``). The mutation check left four survivors,
which the testbench now answers (tb/README.rst).

Third run
---------

The top of ``2034956`` (setup +39.0 ps and hold +12.8 ps in the flow, no
DRC marker) was judged by a whole run with ``--record``, beside a whole run
of the slice on the final testbench, which ended in SIGNOFF PASS.

::

  PASS  crossings    6 of 6 items passed
  PASS  electrical   13 of 13 items passed
  PASS  slack        36 of 36 items passed
  PASS  drc          3 of 3 items passed
        note: the deck ran on 470 of the die's 2349 windows; --seed draws others
  PASS  mutants      2 of 2 items passed
  PASS  ir           2 of 2 items passed
  FAIL  levels       0 of 1 items passed
        fail mre_slice: no run of its own has judged this GDS; see 'signoff help levels'
  SIGNOFF FAIL mre_top-a0 (not signed off): 28 passed; failed: levels

================ ============ ============ ============ ============ ============
Top              Setup, SS    Hold, FF     IR drop      Power        Coverage
================ ============ ============ ============ ============ ============
``2034956``      +50.2 ps     +12.1 ps     0.31%        23.2 mW      100%, 99.76%
================ ============ ============ ============ ============ ============

The levels check looks for a whole run of the slice whose inputs include the
GDS that the top places. Both runs had been made on a copy of the build
outside the project, and a run records only the inputs that lie inside it,
so the slice's run did not name its GDS. The top's configuration now points
at the slice's report where ``make signoff`` writes it, and both levels were
judged again from a copy of the build inside the project. The slice's whole run
on that copy ended in SIGNOFF PASS, and the top's levels check then passed
in a run of its own:

::

  PASS  levels       1 of 1 items passed, 34 s
  SIGNOFF PARTIAL mre_top-a0 (not signed off): 1 passed

The whole run of the top on that copy then gave:

::

  FAIL  ir           0 of 2 items passed
        fail drop/VDD: 1.0076 % (at most 1), 6.35 mV at u_slice1 (160.578, 165.057)
        fail drop/VSS: 1.0086 % (at most 1), 6.35 mV at u_slice7 (818.676, 164.673)
  PASS  levels       1 of 1 items passed
  SIGNOFF FAIL mre_top-a0 (not signed off): 28 passed; failed: ir

With the slice's own run found, each slice counts at that run's power, and
the drop rises from 0.31% to 1.008%, just over the top's 1.0% share. The
worst points lie at the north ends of the slices, farthest from the
supply pins. The top's grid, or the split of the 3% between the levels, has
to change. The item stands in signoff/pending.

The mutation check left two survivors (3 and 100), which tb/README.rst argues
change no pin. The DRC deck ran on a sample of windows; the rest of the die
was not checked by this run.
