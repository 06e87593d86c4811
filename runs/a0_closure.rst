Closure of A0
=============

Route-8 left the top with three misses: the static drop at 1.008% against
the top's 1.0% share, the block's clock skew at 105.7 ps against 100 ps, and
the outline (runs/top_outline.rst). Route-9 and route-10 are the layouts
that answer them. Both levels were built again from the same RTL (frozen at
cb6dce9).

What changed
------------

- The slice routes its signals on M2 to M5. Its abstract opens M6 between
  its supply straps, and the top may route there.
- The top's M7 straps, its supply pins, went from a 10.8 um to a 5.4 um
  pitch.
- The top's own M6 straps are held off the slices while the grid is drawn.
  Without that, the first build of route-9 had 154,364 V6 cut-spacing
  markers where the top's straps ran onto the slices' pins.
- The slice's tree is built with a 20 ps skew bound, and each slice clock
  pin at the top takes the tree net, or the buffer size and source, that
  brings it nearest the top's mean register arrival less the slice's.
- The two balance loops of the tree stage (SRAM clock buffers, gated
  branches) share one procedure, ``keep_cheapest``.
- Route-10: the top's detailed routing starts on M2 (below).

Drop
----

The sign-off's drop analysis feeds the top from every M7 strap over its
whole length and takes each slice's power into one node at the slice's
centre. In route-8 the worst points, (160.6, 165.1) in u_slice1 on VDD and
(818.7, 164.7) in u_slice7 on VSS, are those nodes: the voltage file lists
one row for each slice, at its centre. The current reached each node
through the V6 cuts of the nearest strap crossings on the slice's M6 pin,
about 5 um away on either side. Halving the M7 pitch doubles those cuts and
halves the M6 run.

Clock skew
----------

The own check measures the spread of register arrivals over the block with
the 5% derates, below the branch point at the root.

============================ ========= =========== =========== ==========
Layout                       Skew      Top flops   Slice flops Insertion
============================ ========= =========== =========== ==========
route-8 (2034956)            105.7 ps  523 to 542  520 to 567  567.4 ps
route-9 (7683687)            106.2 ps  526 to 546  529 to 570  570.0 ps
trial: strong buffer a pin   148.9 ps  552 to 602  519 to 588  601.5 ps
trial: view at a 15 ps edge  117.4 ps  528 to 554  515 to 572  572.2 ps
route-10 (fe84cae)           105.9 ps  \-          \-          569.6 ps
b0-1 (fe84cae)               100.7 ps  \-          \-          552.4 ps
============================ ========= =========== =========== ==========

- The tighter slice tree (15.3 ps nominal, against 25.5 ps) made the slice
  deeper, 275 against 232 ps, and its derated skew rose from 55.9 to
  60.4 ps.
- A strong buffer of its own at every slice pin put three of them on the
  root net and slowed the whole tree by 25 ps.
- The slice's view gives its insertion for an ideal edge at the clock pin.
  Behind a shared leaf net the pin sees a 48 ps edge, and the slice's
  registers come 15 ps later than the view says. Computing the insertion at
  a 15 ps edge moved the whole placement and gave 117.4 ps, so it was
  taken back.
- The estimate at the tree stage puts the slice pins within 13 ps of their
  targets, but the routed pins arrive 3 to 16 ps later than estimated,
  while the top's registers move 7.5 ps. Closing the last 5 ps needs the
  pins balanced on the routed database: tried below, and not closed.
  block_skew stays pending.

Clock balance on the routed wires (trials, not kept)
----------------------------------------------------

Three trials on route-10's routed top (12_route of fe84cae), each from a
script of its own in a scratch build, none of them committed. Each session
held the slow corner alone, read the extracted wires, and estimated each
slice's latest and earliest register arrival as the arrival at its clock
pin plus the slice view's clock-tree path at the pin's slew, derated by 5%.
The worst pair across groups, less the early-late difference at
``clkbuf_0_port_buffer160/Y``, gave 105.9 ps, the own check's figure, and
each slice's latest arrival came within 0.2 ps of the flat timing of both
netlists.

The estimate shows the limit. Each slice spans about 105.5 ps from its
latest late to its earliest early arrival. Across two slices the branch
point gives 13.4 ps back, so two slices with equal arrivals give about
92 ps, and every ps between the latest and the earliest slice adds one. In
route-10 the slices' latest arrivals run from 555.9 ps (u_slice6) to
569.6 ps (u_slice0), 13.7 ps apart. The top's own registers span 93 ps and
end 453.9 ps early, so a slice whose latest arrival passes about 567 ps
sets the skew against them.

============================================= ============ ================
Trial                                         Chosen       After routing
============================================= ============ ================
route-10 as it is                             105.9 ps     \-
Size and Vt of the ten buffers that drive the 98.5 ps      103.0 ps
slice pins or their nets (three changed)
Same search again on that result              102.2 ps     122.2 ps
LVT to RVT swaps only, same footprints, 996   102.1 ps     not routed
tree buffers (best of the slice buffers'
1,024 combinations, with 679 top leaves)
============================================= ============ ================

- Sizing on the extracted wires chose BUFx3 RVT for the driver of
  u_slice1, BUFx2 RVT for u_slice6 and BUFx24 RVT for the leaf of u_slice4
  and u_slice5. Their pins move with the new master, so the five nets on
  them were routed again. The tree net ``clknet_3_0__f_port_buffer160`` and
  its neighbours took other routes, and every slice came 2 to 8 ps later
  than estimated: 103.0 ps. A second pass on that layout chose the level-3
  buffers, and its routes moved the arrivals by more than they gained.
  The pass does not converge, so it was stopped.
- A swap between LVT and RVT keeps the footprint and the pins, so it needs
  no new route, and the estimate holds. But all tree buffers are LVT, so a
  swap can only slow a branch. The slices' drivers slow by about 16 ps,
  far more than the 13.7 ps spread to close, and no combination gave less
  than 102.1 ps.
- What would close it: u_slice0 and u_slice7 are driven from leaf buffers
  100 and 113 um from their pins (slew 48 and 53 ps at the pin), so they
  are the latest. Moving those two buffers to their pins, and routing the
  two level-3 nets under a fixed topology, was not tried, since each
  reroute of a tree net here moved every slice by several ps. block_skew
  stays pending.

Slice clock tree by construction (trials, not kept)
---------------------------------------------------

Five trials of the tree stage (flow/cts.tcl) on commit 34556b1, A0 only,
each rebuilt from placement in a scratch build and judged by the own
clock-tree check (SS, func) where it routed. None is committed; the diff of
the last is not kept either.

First, the data. In route-10 the slices' latest registers in flat timing
came 14.3 to 15.0 ps after the pin's late arrival in the top's own timing
plus the slice view's ``max_clock_tree_path`` at the pin's slew (12.4 to
52.9 ps). The view thus predicts the slices' relative arrivals to within
0.7 ps once the slew is counted, but the balance step counts a fixed
insertion, which misses by up to 9 ps between slices. The tree builder
hangs the eight slice pins on a subtree of their own below
``clkbuf_0_port_buffer160`` (four levels, fan-outs of 1 to 4), with leaf
wires of 100 and 113 um to u_slice0 and u_slice7.

+-------------------------------------------+-------------------+-----------------+
| Trial                                     | Tree stage        | After routing   |
+===========================================+===================+=================+
| Balance cost counts the view's arc at     | 9.6 ps late to    | 110.0 ps        |
| the pin's slew                            | 5.2 ps early      |                 |
+-------------------------------------------+-------------------+-----------------+
| The same, and a late pin may also take    | 13.1 ps late to   | 109.2 ps        |
| a buffer at the pin from the net above    | 4.1 ps early      |                 |
+-------------------------------------------+-------------------+-----------------+
| A symmetric tree from the shared net: a   | 57.6 to 60.1 ps   | not routed: 6   |
| buffer at the row's middle, one a half,   | late, within      | tracks of       |
| one a pair (hops of 220, 110, 55 um)      | 2.5 ps            | overflow        |
+-------------------------------------------+-------------------+-----------------+
| The same with a repeater on each hop      | 55.5 to 58.0 ps   | not routed      |
| over 120 um                               | late              |                 |
+-------------------------------------------+-------------------+-----------------+
| The symmetric tree hung one net higher,   | 24.6 to 28.7 ps   | not routed      |
| a root buffer for each half               | late              |                 |
+-------------------------------------------+-------------------+-----------------+

- Counting the slew moved three slices earlier, but u_slice0 and u_slice7
  stayed late: no nearby net, and no buffer from the net above, brings a
  pin that lies 100 um from its leaf any earlier.
- The symmetric tree balances the eight slices within 2.5 to 4.1 ps at the
  tree stage, but arrives 25 to 60 ps after the top's flops. A 220 um hop
  on the clock layer took 36 ps of wire and left a 113 ps edge at the next
  buffer; each stage took 33 to 48 ps. The tree builder's own path reaches
  the farthest slice with three buffers below the shared net. The
  symmetric tree needs three or four, and hung one net higher it moves the
  branch point up, which costs about 3.5 ps of credit.
- What the block's skew needs: the slices' earliest early arrivals within a
  window of about 8 ps (453.9 to 461.8 ps in route-10, between the top's
  earliest flop and the 100 ps bar), so the slices must be balanced and
  placed in time within a few ps. Reaching it with a symmetric tree needs
  the top's own flops later by about 25 ps, which the 595 ps insertion
  bar (569.6 ps now) leaves no room for. block_skew stays pending.

DRC
---

The sign-off's DRC of route-9 ran on 470 of the 2,349 windows and found two
markers of V0.M1.AUX.3, at (471.64, 16.88) and (365.33, 40.10), both in the
spine. At each a router M1 wire (nets ``_017149_`` and ``net12515``) lies on
a cell pin over the cell's own V0, at another width. The top's router now
starts on M2 (route-10), and the routed top has no M1 wire. The slices keep
M1, and the samples of both slices' runs had no such marker.

Sign-off of route-10
--------------------

The whole run of A0's top on fe84cae passed 27 checks: slack at every
corner in both modes (setup +95.7 ps, hold +11.7 ps), DRC on the sample of
470 windows, LVS, levels, and the drop at 0.53% (VDD) against 1.0%. It
ended SIGNOFF FAIL on two items:

- ir: "nothing fails under the pending row mre_top:ir:drop/\*: remove the
  row". The row is removed.
- record: "setup_slack_ns: 0.095735, recorded as 0.050225" and "die_aspect
  not in runs/signoff.csv". The A0 top's recorded figures date from
  route-8. A whole run with ``--record`` renews them; it was not made.

The outline goals are open in signoff/pending. B0's top, run beside it with
``--record``, ends SIGNOFF OPEN with the goals alone open.

Block skew by construction (release 1.1)
----------------------------------------

The tree stage now gives every slice clock pin a buffer of its own, 2.5 um
below the pin, fed from the leaf net that the tree builder gave that pin.
The buffers are sized so that the eight slices' latest registers, each the
pin's late arrival plus the slice view's clock tree path at the pin's slew
with the 5% derate, come nearest each other rather than nearest a fixed
insertion. The pin buffers make the slices about 35 ps later, so each of
the top's two subtrees beside the slices takes a delay buffer at its root
that brings its flops' mean 26 ps below the slices. After the last repair
on routed wires, the routing stage may move each pin buffer, and each leaf
buffer that feeds pin buffers alone, to the other threshold voltage of its
size (same footprint, no new routing), and keeps the choice that brings the
slices' latest registers nearest each other on the extracted wires. Two
slices below the same buffer five levels down the tree are let off 5 ps,
the early-late difference that the check gives such a pair back. That
figure is an estimate that was not checked pair by pair.

Trials of A0 on scratch builds of commit 467d61b with this flow, judged by
the own clock-tree check at SS in func mode after routing:

======= ============================================ ============== ================= ==================
Run     Change                                       Slice spread,  Block skew,       Top setup / hold,
                                                     tree stage     insertion         final
======= ============================================ ============== ================= ==================
\-      release 1.0, built again                     21 ps          105.9, 569.6 ps   +76.6 / +12.3 ps
cts-6   pin buffers from the leaf nets               3.2 ps         not routed: 18    \-
                                                                    single tracks
                                                                    over
cts-7   cts-6 and a delay at the roots of the top's  3.7 ps         102.8, 591.4 ps   +51.2 / +12.0 ps
        subtrees, top's flops 30 ps below
cts-8   cts-7 and threshold swaps on extracted wires 3.7 ps         100.2, 588.2 ps   +51.2 / +12.0 ps
cts-9   cts-8 with the top's flops 26 ps below the   3.6 ps         98.1, 584.3 ps    +96.2 / +10.6 ps
        slices and the shared branches let off
======= ============================================ ============== ================= ==================

- Six other structures were placed and judged at the tree stage only:
  a buffer between neighbouring pins fed from a trunk net, a pin buffer
  and a feed buffer from any trunk net, and pin buffers straight from the
  trunk. They spread the slices by 17 to 65 ps, because their long wires
  loaded the trunk and moved the top's flops. The tree builder's leaves
  as the feed are what worked.
- The router's own tree repair, run on release 1.0's routed top with skew
  bounds of 90 and 50 ps, took back each of its rounds and changed
  nothing. Its skew does not see the spread inside the slices.
- The tree stage still misjudges the routed slice arrivals by 5 to 10 ps,
  unevenly. The swaps on extracted wires trim the spread in steps of 4 to
  10 ps.

The committed flow (cd5183a, with the tool procs of dd8246c) built again in
the working build gave the same A0 layout as cts-9. The check now reads
insertion and skew in all four sessions (row L7 of the design review):

=========== ============ =========== ============ ===========================
Revision    Session      Insertion   Block skew   Slices (insertion, skew)
=========== ============ =========== ============ ===========================
A0          SS func      584.3 ps    98.1 ps      302.6 to 305.9 ps, 60.4 ps
A0          SS shift     584.3 ps    98.1 ps      as SS func
A0          FF func      357.6 ps    77.1 ps      180.7 to 182.1 ps, 39.9 ps
A0          FF shift     357.6 ps    77.1 ps      as FF func
B0          SS func      560.9 ps    92.9 ps      \-
=========== ============ =========== ============ ===========================

In A0 the slices' latest registers span 4.7 ps on extracted wires after
three swaps, in B0 7.0 ps with no swap taken. B0's top left six single
tracks over after the global route's repairs, against the allowance of
four, and its setup at the end of the flow is +5.7 ps (+23.6 ps in release
1.0). Its worst path, the window match in ingress unit 2, launches 65 ps
after it captures, on two branches of the top's own tree, and B0's repairs
may not rebuild logic.
