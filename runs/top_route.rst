Top clock tree and global route
===============================

The first clock tree and global route of ``mre_top`` (``655c6e4``) did not
reach detailed routing. At the planned 44 um spine the global route left
304,000 tracks of overflow. At 50 um, the most the plan allows, it still
left 19,023:

::

  [INFO GRT-9038] Overflow: 19023 tracks on 16428 gcell edges, 0 edges short of tracks.
  violation type: Horizontal congestion
    comment: capacity:26 usage:33 congestion:7
    bbox = (356.8200, 49.5900) - (357.3900, 50.1600)

Nine percent of the die was over capacity, the worst gcell at 134%, all of it
horizontal and beside the ingress pins in the middle of the spine. There the
window registers of the register block fan out to the compares of all four
ingress units (eight windows of base and limit, about 940 bits to each unit),
and the ingress, credit and egress pins enter at the same place. Overall use
of the routing resources was only 24%.

================================= ============ ==========================
Trial                             Overflow     Effect
================================= ============ ==========================
44 um spine                       304,000      
50 um, upper-layer reserve cut,   17,400       
cells spread where wires crowd
as above, ports buffered          19,023       kept: the ports need buffers
link registers fenced under       31,800       dropped
their slices
lower placement density           13,100       dropped: 250 ps of setup lost
67.5 um spine (scratch copy)      0            routed, no DRC, +43 ps setup
================================= ============ ==========================

After the clock tree, at the 50 um spine, the top's registers arrived within
534 ps (limit 595 ps) but spread over 155 ps, above the 100 ps block limit;
the tree was not yet balanced to the slices' flops. Setup was +2.7 ps and hold
+10.0 ps before routing.

The top holds about 55,000 cells, almost three times the requirements'
estimate, and the congestion is local, so the spine is widened. The worst
column at 50 um needed 2,403 horizontal tracks against 2,045, which is 40.3
tracks per um of spine, or 60 um filled to the brim; at 85% fill that is
70.2 um, 260 rows (``02923cc``). At 250 rows (67.5 um) the repository's flow
left 52 tracks of overflow after the repairs, so the scratch trial did not
repeat.

At 260 rows one or two gcell edges in the M5 strap columns stay one track
over after the repairs, whatever the spine from 260 rows up. The flow lets
two such tracks through to detailed routing, which cleared them.

========== ======== ====== ======== ========= ===== ==================
Stage      WNS ps   TNS    Hold ps  Overflow  DRC   Area
========== ======== ====== ======== ========= ===== ==================
placement  +50.6    0      \-       \-        \-    169,563 um2 (73%)
clock tree +33.1    0      +10.0    \-        \-    170,493 um2 (73%)
global     +25.1    0      +11.2    5, then 1 \-    170,999 um2 (74%)
route
finished   +47.4    0      +10.2    \-        0     170,999 um2 (74%)
========== ======== ====== ======== ========= ===== ==================

The die is 869.67 x 270.00 um, 3.22:1 (B0 3.32:1), against the requirements'
"about 4:1". The top's own registers arrive at 532 to 553 ps extracted (limit
595 ps) and the slices' registers at about 479 to 512 ps, some 40 ps ahead,
because the tree balances each slice pin against the timing view's late
insertion (287 ps) while the slice's registers average 239 ps. With early
and late derates the block's register skew reads 153 ps against 100 ps.
Aiming the slice pins at the registers' mean would close most of that; it is
not done yet.
