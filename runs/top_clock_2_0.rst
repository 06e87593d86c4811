Clock tree of the release 2.0 top
=================================

The own clock-tree check failed on the routed A0 top of release 2.0
(``own-a0-1``): the top's flops saw clk_core 573.5 to 635.8 ps after the
port at SS, so the block's insertion was 635.8 ps against 595 ps and its
skew 128.6 ps against 100 ps. We rebuilt that top from ce2b501 (cts20-1)
and got the same figures, then read the tree group by group.

Cause
-----

Three faults stack up, two at the top and one inside the slice.

- The top's delay chains are sized on the wrong pins. The tree stage puts a
  chain of delay buffers at the root of each of the top's subtrees, until
  the mean arrival of the subtree's flops is 26 ps below the slices' latest
  registers. The flops were collected through tree buffers only, and a
  clock gate counted as a flop. In release 2.0, 10,369 of the top's 14,805
  clk_core flops sit behind gates, so each subtree's mean came from its few
  free flops and its gates' own clock pins, 40 to 90 ps early. The east
  subtrees, mostly gated (ingress 2 and 3, the second window copy, egress
  1), read 525.5 and 539.7 ps where their flops stood at 547.9 and 546.6 ps,
  and each took two buffers instead of one. Straight from the tree builder
  the top's flops spanned 537.6 to 562.0 ps, east and west level; after the
  chains the east half's means were 602.9 and 595.1 ps and the west half's
  577.4 and 575.3 ps.
- A delay buffer that overshoots by more than its subtree's miss was kept:
  the subtree of ``clkbuf_4_3_0`` went 12.9 ps past its target.
- Inside every slice, 40 flops (``u_lookup`` state, ``u_queue0`` and
  ``u_queue1``) and the tag SRAM of way 3 came 30 ps after all other
  registers. The SRAM clock balance had hung the buffers of both SRAMs of
  sum bank 0 on ``clknet_5_0_0``, driven by a BUFx4 one level above their
  leaves. Its edge went to 65.5 ps, and the whole subtree below it ran late.
  The balance charges a candidate net for the flops that it makes late, but
  only for flops on the net itself, and there were none there.

The slices' share decides the skew. Each slice spanned 124 ps from its
latest late to its earliest early arrival, and two slices on the two halves
of the tree share only ``clkbuf_0_port_buffer160`` (12.7 ps of credit), so
such a pair gave 116 ps whatever the top did. The worst pairs of cts20-1:

::

  128.6 at clkbuf_0_port_buffer160 (crpr 12.7): late g_ingress[2]...beat_data[74] 635.8 / early u_slice0/...buffer_entry[207] 494.5
  116.0 at clkbuf_3_2__f_port_buffer160 (crpr 24.5): late g_ingress[2]...beat_data[74] 635.8 / early u_slice6/...buffer_entry[207] 495.3
  110.5 at clkbuf_2_0_0_port_buffer160 (crpr 19.0): late u_slice2/u_lookup.sw_count[5] 624.0 / early u_slice0/...buffer_entry[207] 494.5

Trial fix
---------

The changes below were made in ``flow/cts.tcl`` (da90a11), with one line of
``flow/route.tcl`` following them. They were taken back in the next commit
on main, because the skew still missed and the first detailed route did not
converge (see below), so both tops stay on the tree stage of ce2b501.

- ``branch_flop_pins`` passes through clock gates to the flops behind them,
  and never counts a gate as a flop. The delay chains, the gated branch
  balance and the SRAM balance all read it.
- A delay buffer that leaves its subtree further from the target than it
  found it is taken out again.
- The SRAM balance charges a candidate for every flop of the subtree below
  the net that it makes later than the latest flop was.
- At the top, a gate whose flops come more than 10 ps before the mean is
  moved as well as a late one, with the same candidates.
- The top's clock port loses the BUFx3 that the place stage gave it. The
  tree builder puts its root buffer (BUFx16f) at the port in front of it,
  so the port still meets a buffer, and every sink comes some 25 ps
  earlier. The slice keeps its port buffer (see below).
- The route stage groups the slices by the net two levels above each
  pin's own net, counted from the pin, since the tree now has one level
  less at the port.

Runs
----

cts20-1 is ce2b501 rebuilt. cts20-2 also took out the slice's clock port
buffer. Its tree passed the check on estimated wires (insertion 513.9 ps,
skew 96.3 ps, slice skew 58.5 ps), but the slice's view then gave a clock
tree path of 239.5 ps (mean) against 276.2 ps, the top was synthesized and
placed anew, and the global route left 453 tracks over near the ingress
ports of units 2 and 3 (x = 620 to 636 um). With the slice's port buffer
kept (cts20-3), the view's path is 276.4 ps and the global route leaves 4
single tracks.

========= ========================== =============== ============ ============= ==========================
Run       Change                     Check at the    Tree stage   Global route  Routed
                                     tree stage      setup, hold  setup, hold,
                                     (insertion,                  overflow
                                     skew)
========= ========================== =============== ============ ============= ==========================
cts20-1   ce2b501 rebuilt            \-              +14.3, +9.8  -42.7, +7.1,  +14.5, +10.3, no DRC;
                                                                  6             check 635.8 ps, 128.6 ps
cts20-2   the fixes, and the slice's 513.9, 96.3 ps  +27.1, +5.4  -22.8, -4.0,  not routed
          port buffer taken out                                   453 (stop)
cts20-3   da90a11                    531.6, 112.4 ps +17.7, +10.0 -57.7, +9.8,  stopped in detailed
                                                                  4             routing
========= ========================== =============== ============ ============= ==========================

Setup is at SS, hold at FF, in ps, after each stage's repairs. The check at
the tree stage is ``make clock-tree-SS-func TOP_STAGE=10_cts`` on estimated
wires. The lines of cts20-3::

  clock_tree: SS func, mre_top 64701 sinks, insertion 531.6 ps (u_slice4/u_lookup.held_tag[13]$_DFFE_PP_/CLK), skew 112.4 ps (below clkbuf_0_clk_core/Y)
  clock_tree: top late arrivals from the clock port: flops 483.6 to 516.4 ps, all sinks 483.6 to 516.4 ps, mean 501.4 ps; earliest early arrival 413.6 ps
  clock_tree: u_slice4 late arrivals from the clock port: flops 507.2 to 531.6 ps, all sinks 499.7 to 531.6 ps, mean 517.7 ps; earliest early arrival 432.2 ps
  clock_tree: u_slice4 6237 sinks, insertion 295.7 ps from its pin (at 236.0 ps), skew 56.6 ps

Before and after, SS func:

=============================== ============ ============ ============
Figure                          cts20-1,     cts20-2,     cts20-3,
                                routed       tree stage   tree stage
=============================== ============ ============ ============
Block insertion (limit 595 ps)  635.8        513.9        531.6
Block skew (limit 100 ps)       128.6        96.3         112.4
Top flops, late                 573.5-635.8  476.1-505.0  483.6-516.4
Slice skew from its pin         74.7         58.5         56.6
Slice view, least/mean/most     265.9, 276.2 220.4, 239.5 258.4, 276.4
                                311.9        254.1        290.3
=============================== ============ ============ ============

In cts20-1 the top's flops spanned 62 ps, and in cts20-3 33 ps. The slices
now span 25 ps inside, against 46 ps.

What failed or went unchecked
-----------------------------

- Neither limit is met with margin on a routed layout. The final commit
  (cts20-3) meets the insertion at the tree stage with 63 ps to spare but
  misses the skew by 12.4 ps. Its slices' latest registers stand 30 ps after
  the top flops' mean, where cts20-2 had them 23 ps after it at 96.3 ps.
  The top's target (26 ps below the slices) comes from release 1.1's spans
  and does not fit release 2.0's. The delay chains add no buffer either,
  since the smallest one overshoots the 3 to 6 ps that each subtree misses.
  In cts20-1 the slices gained 20 ps on routing and the top flops' mean
  11 ps, so the target has to be set against routed figures.
- The first detailed route of cts20-3 kept one M2 spacing marker through
  more than 190 passes and was stopped after ten minutes. The routed
  clock-tree check and the flat timing check were therefore not run on
  da90a11.
- The SRAM balance changes the slice's layout. Its sign-off was not run
  again, and its own figures (slice skew 56.6 ps) come from the top's check
  alone.
- The top's clock port now meets the tree's root buffer in place of the
  place stage's buffer. The sign-off's electrical check was not run on it.
- Why the shorter slice view of cts20-2 moved the top's placement into 453
  tracks of overflow was not read further.
