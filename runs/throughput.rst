Sustained throughput
====================

The first run of the testbench on the whole RTL (``bench-1``, commit
``7052944``) passed its checks but measured every rate at 80% of the port
rate:

::

  FIGURE ingress_gbps 43.52
  FIGURE lockstep_gbps 43.48
  FIGURE two_member_gbps 43.54
  FIGURE one_per_port_gbps 43.54

The goal is 54.0 GB/s, 99.3% of the 54.4 GB/s that four ports carry. Each
port waited for ready about one cycle in five, one bubble a line. Counting a
buffer slot that frees in the current cycle as free changed nothing, so the
slots were held one cycle too long. A trace of port 0 showed why: the next
line's launch request formed only after the current line's last beat had
left, so every line on a link was followed by a grant cycle with nothing on
the bus.

::

  c=1303 sact=0 lbeat=3 lv=1   beat 3 on the bus
  c=1304 req=1 grant=1 lv=0    grant cycle, link idle
  c=1305 sact=1 lv=1 lbeat=0   next line's beat 0

The request may now form in the cycle in which beat 3 moves to the launch
register, so the grant arrives while beat 3 is on the bus (``e44d6cf``).

================== ========== ==========
Figure             bench-1    bench-2
================== ========== ==========
ingress_gbps       43.52      54.41
lockstep_gbps      43.48      47.85
two_member_gbps    43.54      54.36
one_per_port_gbps  43.54      54.42
latency_cycles     15         15
================== ========== ==========

Members in lockstep reach 88%. There every port waits for ready about 12% of
the cycles because both of its buffered lines target slices whose two links
are taken, half for want of a queue credit and half by another port's line.
The slices' status credits never stalled, and the slices' input queues stood
empty more than half the time. Only the staggered workload is bound by the
goal. Deeper lookahead in the ingress buffers or more link queue credits
would raise the lockstep figure; neither is built.
