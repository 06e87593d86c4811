Clock balance of the slice and the block
========================================

The own clock-tree check (``scripts/clock_tree.tcl``) on the routed top of
``02923cc`` failed on both levels:

::

  clock_tree: mre_top 67291 sinks, insertion 560.0 ps (u_slice3/u_lookup.g_way[3].u_tag.u_macro/clk), skew 161.8 ps
  clock_tree: mre_top skew among flops alone 114.1 ps
  clock_tree: FAIL u_slice0 skew 113.1 ps over 80 ps

The check now also prints the late arrivals of each group of sinks, which
showed three causes.

SRAM clock pins
---------------

Each SRAM clock pin has a buffer of its own, driven from the nearest net of
the register tree. The nearest net can stand at any level of the tree, and
the SRAM pins of each slice arrived from 191 to 299 ps after the slice's
clock pin, against 241 to 275 ps for its flops. The clock tree stage now
tries, for each SRAM buffer, the four nearest leaf nets and the nets one
level up within 150 um, and keeps the one that brings the SRAM's pin nearest
the flops' mean arrival (``a382352``). The SRAMs then came within 243 to
278 ps against a mean of 260 ps at the clock tree stage.

Gated branches
--------------

With the SRAMs in line, the slice's skew was 68.5 ps, set by the flops
behind the lane gates: the 16 flops behind the gate of lane 5 arrived at
288 ps and those of lane 6 at 283 ps, against 243 to 265 ps for the other
flops. The tree builder balances a gated branch against the free ones only
coarsely. A gate whose flops come more than 10 ps after the mean now takes
its clock from whichever of its own net, the two nets above it and the
eight nearest nets of the subtree two levels up brings its flops nearest
the mean (``becc295``). At the clock tree stage the five late gates went from
14 to 30 ps late to between 7.6 ps early and 14.5 ps late. An SRAM buffer's
choice also pays for any flop that it makes later than the latest flop.

============================== ============ ============ ============= =============
Routed slice                   Insertion    Skew         Flops, late   Setup, hold
============================== ============ ============ ============= =============
``02923cc``, nearest net       299 ps       113.1 ps     241 to 275    +68.0, +12.2
``a382352``, SRAMs balanced    288 ps       68.5 ps      243 to 288    +45.1, +12.7
``becc295``, gates balanced    276 ps       55.9 ps      243.6 to 276  +49.9, +12.7
============================== ============ ============ ============= =============

Insertion and skew are from the slice's clock pin, at SS, with derates, on
the slice alone; the limits are 350 ps and 80 ps.

Slice clock pins at the top
---------------------------

The top's tree builder balances each slice clock pin by the timing view's
latest insertion, which lies above the mean arrival at the slice's
registers. In the routed top of ``02923cc`` the top's own flops arrived at
532 to 553 ps and the slices' flops at 499 to 536 ps. The slice's SS view
session now writes the least, mean and most clock insertion of its
registers next to its Liberty (``mre_slice_SS.insertion``), and after the
tree the top buffers each slice pin that arrives early against that mean.
In the top of ``8e0f8f4`` the eight pins were 17.7 to 29.6 ps early; a
BUFx8 or BUFx12f before each brought them within 5 ps. The top's flops then
arrived at 512 to 533 ps and the slices' at 508 to 560 ps (mean 524 and
525 to 531 ps), and the block's skew with derates was 107.5 ps, set by the
slices' late gated branches. Less than half of that figure is the spread
of late arrivals (52 ps); the rest is the 5% derates on the paths below the
root, which the two sinks of any pair share only at the root.

With the slice of ``becc295``, whose registers' mean insertion is 249.3 ps,
the eight pins came 8.1 to 19.8 ps early, and the smallest buffer (about
23 ps) turned the six pins that were 8 to 13 ps early into pins 9 to 15 ps
late. The top's flops arrived at 523 to 542 ps and the slices' at 520 to
567 ps, and the block's skew with derates was 105.7 ps (limit 100 ps).

A working copy that left a pin unbuffered where no buffer size came nearer
(``route-6``) buffered five pins and left three. Its global route had the
same four single-track edges, but its detailed route ended with one short on
M6 in the spine (406.7, 42.8 um, "more nets than tracks"), and a further
call of the router did not clear it, so that copy was dropped and the block
skew stays open (signoff/pending). The spine's horizontal tracks are the
limit here: any change to the clock tree moves the route, and at 260 rows
some routes close and some do not.
