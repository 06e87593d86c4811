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
  pins balanced on the routed database, which was not done. block_skew
  stays pending.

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
