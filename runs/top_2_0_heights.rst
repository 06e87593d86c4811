Spine height of the release 2.0 top
===================================

Release 2.0's top (a0183aa with the long-wire flow of f49615e, before the window table copies of runs/top_2_0.rst) does not
route at the locked spine of 107 rows. We searched for the smallest spine
at which it routes globally without overflow. Each height was run from the
floorplan through the tree with the flow's own stages. It was then judged
by a global route from the tree stage, with congestion allowed and no
repairs, as top20-1 to top20-12 were. The heights nearest the goal also
ran the flow's global route stage, which repairs and then checks the
overflow. The die stays 869.67 um wide, and every row adds 0.27 um to its
height. All runs used 8 threads.

Results
-------

WNS in ps at SS. Overflow is the judged route's total in tracks. "Flow
route" is the global route stage's own result after its repairs, against
its allowance of 6 single tracks.

====== ====== ====== ======= ====== ====== ======== ================== ==============
Rows   Die    Aspect Area    WNS    WNS    Overflow Flow route         Routing
       height        (mm2)   placed after                              completed
       (um)                         tree
====== ====== ====== ======= ====== ====== ======== ================== ==============
107    228.69 3.80   0.1989  -14.5  -53.4  28,521   not run            no
140    237.60 3.66   0.2066  +2.7   -36.8  2,068    not run            no
170    245.70 3.54   0.2137  +45.5  +5.4   9        stopped, 14 over   no
185    249.75 3.48   0.2172  +54.1  -32.4  6        not run            no
185 c  249.75 3.48   0.2172  +18.2  -42.4  3,533    not run            no
185 f  249.75 3.48   0.2172  +25.8  -10.8  2        6 single, passed   no, stopped
200    253.80 3.43   0.2207  +39.6  -14.1  2        3 single, passed   not run
====== ====== ====== ======= ====== ====== ======== ================== ==============

The 107-row line is top20-12 from top_2_0.rst. "185 c" closes the spine's
M6 to signals along the whole spine (spine_layers M2-M5), and "185 f" has
the fix below. Hold after the tree was +8.4 to +10.0 ps in every run.

Where the overflow lies, from the congestion reports and the maps in
runs/images/:

====== ==================================================================
Run    Overflow
====== ==================================================================
140    1,812 in the spine at x = 340 to 420 um, the rest on the slice
       edges above it, where the spine spills onto the slices
170    6 in the spine's column at x = 368 um, 3 at the mouths of channels
       1 and 5 (judged). The flow's route left 10 and 4 of them.
185    5 at the mouths of channels 0, 1 and 5, 1 on slice 0, spine clear
185 c  3,250 in the spine at x = 360 to 420 um
185 f  1 in the spine at x = 420 um, 1 on slice 0. The flow's route left 6
       singles, 2 in the spine at x = 420 um and 4 over slices 0 and 1.
200    2 singles on M7 over slices 1 and 4, where the bus spans come down
       to the selects. The flow's route left 3 of them.
====== ==================================================================

The worst spine column (demand against capacity, tracks):

====== ========= ============ ============
Rows   x (um)    M2           M4
====== ========= ============ ============
140    368.2     672 / 672    678 / 769
170    367.7     660 / 816    771 / 930
185    370.5     612 / 888    780 / 1,009
185 f  371.6     619 / 888    814 / 1,009
200    377.3     570 / 960    810 / 1,090
====== ========= ============ ============

The spine's middle clears between 170 and 185 rows, once its M2 and M4
capacity grows by about 10 tracks a row.

Channel mouths
--------------

At 185 rows the spine was clear and the mouths of the merge channels (1
and 5) overflowed, as at 260 rows. About 490 wires crossed the spine's top
edge in the width of channel 1, against roughly 500 tracks there:

- 197 bus spans of channel 1 came down the channel and ran west under
  slice 1 on the spine's own M6 (a median of 102 um each), instead of over
  the slice. Their range of M6 to M7 allowed it, because the flow opens the
  spine's M6 to signals along the whole spine.
- About 200 nets of the egress lines came down beside them: the OR stages'
  outputs, behind some 167 repair buffers that the place stage had put into
  the channel rows of each merge channel (the soft blockages let them in),
  and 45 line outputs of slices 1 and 2 that rose through the mouth.

The spine's own nets need M6 in the middle only. We therefore open the
spine's M6 to signals between x = 300 and 580 um (under channels 2 to 4 and
slices 3 and 4) and close it elsewhere, in close_spine_m6
(flow/settings.tcl, spine_m6_span). Closing it along the whole spine put
3,250 tracks back into the middle (185 c). With the fix the crossings of
channel 1's mouth fell from 490 to 432 and of channel 5's from about 460 to
435. The mouths were then clear, and the judged overflow at 185 rows fell
from 6 to 2. The fix was a working copy and is not committed, because with
the window table copies it made the top worse (top20-14 in
runs/top_2_0.rst).

Lines from the reports of 185 f::

  Total         15141419       3767369           24.88%             1 /  0 /  2
  global_route: 6 single tracks over, within the allowance of 6
  [ERROR DRT-0073] No access point for u_slice0/clk_core (mre_slice). 7 pins have none

Routing at 185 rows
-------------------

185 f is the smallest height that passed the global route stage. The
routing stage stopped at the start of detailed routing, because none of
the eight slices' clk_core pins (M5, x = 49.824 to 49.848 um in the slice)
had an access point. No horizontal strap lies near the slices' south edge
at y = 51.03 um, and the cause was not found in the time we had. No routed
setup, hold or violation count exists.

The global route stage itself ended with a setup WNS of -295.6 ps (TNS
-48.3 ns) and hold +11.0 ps. Its repair inserted 15,337 buffers in 13,516
nets and 3,994 hold buffers. The worst path runs from ingress 1's
bus_mask[11] to u_slice7/lk1_mask[11] (-276 ps before the last repair).
200 rows without the fix ended the same stage at -175.7 ps. The links were
+25.8 ps and better after placement, so the global routes of the long
wires time far worse than their placed estimate.

What failed or went unchecked
-----------------------------

- No height reached zero overflow. The 2 to 6 tracks left at 185 and 200
  rows are single tracks, within the flow's allowance, but they are not
  zero. We did not try 190 or 195 rows, nor 175 or 180 rows with the fix.
- The routing stage at 185 rows stopped on the slices' clock pin access,
  so nothing was routed in detail and the finish stage did not run. The
  routed figures asked for are missing.
- The WNS after the global route repairs (-295.6 ps) was not looked into.
  The 15,337 buffers of repair_design may be the crosstalk buffering that
  the tool's notes warn of.
- Each height is one placement. top20-9 and top20-9s2 moved the overflow
  by 86% between seeds, so the ordering of 185 and 200 is not firm.
- The repair buffers on the OR stages' outputs still stand in the merge
  channels' rows, against the flow's intent that they hold the repeaters
  and OR stages alone.
- The fix's span of 300 to 580 um was chosen from the 107-row and 185-row
  maps and not varied.
- The slice was rebuilt in every run directory from the same RTL, because
  its stages hash flow/settings.tcl. Its views did not change.

Pictures
--------

runs/images/heights-<rows>.png are the congestion maps of the judged routes (2 um
bins, slices outlined). runs/images/heights-185-f_repair.png is the map of the flow's
global route at 185 rows with the fix.
