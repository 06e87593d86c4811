Second whole sign-off of the slice
==================================

The slice was routed again with a buffer at each scan output (flow of
``655c6e4``, RTL of ``4cc4d9c``) and judged by a whole ``signoff run`` with
``--record``. Every check of the design passed:

::

  PASS  gatesim      24 of 24 items passed
  PASS  drc          3 of 3 items passed
  PASS  lvs          7 of 7 items passed
  PASS  ir           2 of 2 items passed
  PASS  slack        36 of 36 items passed
  FAIL  electrical   13 of 14 items passed
        fail pending/port_buffers: nothing fails under the pending row
        mre_slice:electrical:port_buffers: remove the row
  FAIL  record       0 of 1 items passed
        note: 17 figures were written to runs/signoff.csv, not compared
  SIGNOFF FAIL mre_slice-a0 (not signed off): 26 passed; failed: electrical, record

The two failures were bookkeeping: the pending row of the fixed scan outputs,
and the first record, which this run wrote. Both are settled in ``4060bf2``,
which leaves signoff/pending empty. The slice has not yet been run again to
show SIGNOFF PASS.

================================ ============ ============
Figure                           route-1      route-2
================================ ============ ============
setup slack, SS                  +42.4 ps     +68.0 ps
hold slack                       +5.6 ps      +12.2 ps
clock latency, skew (own flops)  203, 36 ps   237, 29 ps
clock slew at registers, TT      29.4 ps      41.8 ps
utilization, routed              52.8%        53.4%
power (workload)                 37.5 mW      37.4 mW
static IR drop                   1.66%        1.66%
DRC, router markers              0, 0         0, 0
================================ ============ ============

The figures through the SRAMs rest on their typical-only Liberty and are
estimates, and the SRAM power is only what the requirements state.
