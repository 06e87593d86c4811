First whole sign-off of the slice
=================================

The first routed ``mre_slice`` of A0 (flow of the working tree after
``db7eba0``, RTL of ``2f87489``) was judged by a whole ``signoff run``. 25
checks passed and three failed:

::

  FAIL  electrical   12 of 13 items passed
        fail port_buffers: 8 ports meet logic with no buffer or pad between:
        scan_out[0], scan_out[1], scan_out[2], scan_out[3], scan_out[4] and 3 more
  FAIL  gatesim      0 of 24 items passed
        fail synth/test=arith: fails from ones: %Error: mre_tracker.sv:390:
        Assertion failed in mre_tb.dut.u_tracker.a_error_waits
  ERROR record       0 of 1 items passed

Main figures of the run:

=============================== ==============
Figure                          Value
=============================== ==============
setup slack, SS                 +42.4 ps
hold slack, FF                  +5.6 ps
clock latency, skew (own flops) 203 ps, 36 ps
die                             99.68 x 197.64 um
utilization, routed             52.8%
power (workload)                37.5 mW, 33.9 in macros
static IR drop                  1.66% (limit 2.0%)
router violations, DRC          0, 0 (16,242 stock markers)
lines, branches covered         100%, 99.4%
mutants caught                  90% and 95%
=============================== ==============

- Gate simulation starts the RTL around the slice from all ones. There the
  assertions' reset history already read high, so the tracker's assertion
  fired on unreset state before any reset. The guard now also needs a reset
  to have been seen (``4cc4d9c``); the bench passes from all ones.
- The test_mode gates on the scan outputs drive the ports directly. A buffer
  at each scan output is added in the flow.
- ``record`` needs runs/signoff.csv, written by a run with ``--record`` once
  the other checks pass.

The figures through the SRAMs rest on their typical-only Liberty and are
estimates, and the SRAM power is only what the requirements state.
