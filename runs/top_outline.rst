Top outline trials
==================

The RTL freeze put the top's outline into the locked limits: at most
199,100 um2 and at least 3.8:1. With the A0 slice row (869.67 um) that is a
die 228.9 um tall, a spine of 107 rows (28.89 um). The top of 2034956 has a
260-row spine (70.2 um) and measures 234,811 um2 at 3.22:1, so both goals
fail.

What the spine carries
----------------------

A script traced every net that crosses the worst column (x = 357 um) back
through buffers and inverters to the register or pin that drives it, on the
global route of 2034956. Of 1,910 nets, 514 are broadcast-bus data from the
ingress units, 230 come from slice outputs, 128 from the link registers, 104
are bus tags, 65 bus masks and 143 the window bases. The broadcast buses
reach all eight slices from the middle of the south edge, so they cross
every column. The window registers are a small share here: moving the
window compares to the table would take off at most the 143 base bits and
their compare wires, and the netlist is synthesized flat, so the compare
cells already go wherever the placer finds them shortest. That change was
therefore not tried.

Trials
------

The slice now routes its signals on M2 to M5 and leaves M6 to its supply
straps (runs/README.rst, route-9). Its abstract opens M6 between the straps,
so the top can run horizontal wires on M6 over the slices as well as in the
spine. Each trial placed the top from the same synthesis, built the tree and
global-routed, with the trial slice abstract and the M7 straps at 5.4 um.

========== ========= ========= ============= =============== ========================= ====================
Spine      Die       Outline   WNS placed    WNS after tree  Overflow after repairs    M2 / M4 / M6 demand
========== ========= ========= ============= =============== ========================= ====================
107 rows   228.69    3.80:1    -343.1 ps     -374.5 ps       534,706 tracks            73% / 72% / 32%
170 rows   245.70    3.54:1    -384.3 ps     -389.5 ps       139,787 tracks            69% / 70% / 30%
200 rows   253.80    3.43:1    +61.7 ps      +24.6 ps        122 single tracks         31% / 38% / 15%
220 rows   259.20    3.36:1    +60.0 ps      +17.9 ps        42 single tracks          30% / 37% / 14%
235 rows   263.25    3.30:1    +67.2 ps      +25.8 ps        11 single tracks          27% / 34% / 11%
260 rows   270.00    3.22:1    \-            +36.3 ps        4 single tracks           24% / 31% / 12%
========== ========= ========= ============= =============== ========================= ====================

- At the goal's 107 rows the spine's cells stand at 71% of its free area.
  The window match path (port address through the 58-bit compares, the
  credit check and back to line_kept, 40 cells) misses by 343 ps after
  placement, repair buffers it, and 24% of the die asks for more than
  detailed routing can fill. The worst spot is at the spine's north edge
  beside the middle of the block.
- Below about 200 rows the placement loses the window match path, and the
  repair buffers double the wire demand on M2 and M4.
- From 200 rows up the overflow falls steadily, and every edge left over is
  one track on M2 or M4 in the middle of the spine, where the ingress pins
  enter. M6 over the slices is used at 11 to 15%, so the open layer relieves
  the long buses but not the spine's own short horizontal wires.
- The top's allowance is four single tracks, so 260 rows stay. The outline
  is 3.22:1, 234,811 um2, against 3.8:1 and 199,100 um2.

Attempts at the goal's outline
------------------------------

For release 1.1 we attacked the causes above one at a time, each at the
goal's outline: a spine of 107 rows, a die of 869.67 x 228.69 um (3.80:1,
198,885 um2). Each run placed the A0 top from the synthesis of commit
467d61b (55,215 cells) with the flow of that commit and the change named,
built the tree, and routed globally from the tree stage with congestion
allowed and without the repairs of the routing stage, so that the figures
compare the placements alone. Usage is the share of each layer's global
route capacity taken over the whole die. The maps (runs/images/, drawn by
scripts/congestion_map.py from the router's congestion report, which lists
the 20,000 most crowded gcells) show the overflow in 2 um bins, the slices
outlined. Layout pictures of these placements were drawn and read but not
kept, since at the spine's scale they show only the rows and the grid. The
trial flows were working copies of commit 467d61b and are not committed.

======= ============================================ ======== ========= ========= ============================ ====== ========
Run     Change                                       WNS      WNS after Overflow  M2/M3/M4/M5/M6/M7 usage (%)  Wire   WNS at
                                                     placed   tree                                             (mm)   global
                                                                                                                      route
======= ============================================ ======== ========= ========= ============================ ====== ========
out-0   none (release 1.0's flow)                    -249.6   -292.8    468,311   71 / 52 / 71 / 40 / 28 / 19  3.30   -628.9
out-1   nets spanning 50 um or more kept to M6, M7   -228.2   -272.1    476,963   71 / 45 / 70 / 25 / 29 / 24  3.26   -690.2
out-2   rows in the channels and up to 0.5 um from   -369.0   -417.1    157,018   76 / 72 / 71 / 56 / 46 / 37  4.52   -656.2
        the slices, spine straps on M5 and M6 at
        10.8 um (out-1's layers taken off)
out-3   out-2 with each ingress port under the two   -372.2   -354.4    192,540   78 / 71 / 73 / 54 / 47 / 38  4.56   -839.8
        slices nearest it
out-4   out-2 with each link's registers held under  -430.6   -484.8    229,039   66 / 58 / 62 / 43 / 30 / 21  3.27   -783.0
        its pins (a placement region)
out-5   out-0 with the link registers and each       -389.8   -441.5    761,234   76 / 52 / 74 / 43 / 30 / 21  3.46   -807.0
        merge's line registers under their slice
======= ============================================ ======== ========= ========= ============================ ====== ========

- out-0 repeats the 107-row trial above on this commit: 22% of the die
  asks for more than detailed routing can fill, worst at (256.5, 29.6) um,
  on the spine's north edge 40 um east of the merge under slices 1 and 2. The map
  shows the overflow along the spine's north edge under slices 1 to 6 and
  in two heaps at the merges (runs/images/outline_out-0.png).
- out-1 kept 11,946 nets (17,252 after the repairs) on M6 and M7. M5 gave
  up 40% of its demand to M7, but M2 and M4 stayed at 70%, so their demand
  is the spine's own short wiring and the pins' access. The long nets stayed
  on M6 in the spine, where M6 overflowed, and did not climb over the
  slices: the router takes them no further from their pins than a few
  gcells. Not kept.
- out-2 gave the top 12,450 um2 of channel rows (9 um wide, a tap cell at
  each end of a row) and took half the spine's strap columns off M3 and
  M4. Overflow fell to a third, but the placer put 18,604 cells in the
  channels, up to 190 um from the spine, so the wires grew by 37% and the
  placed timing by 120 ps. The worst place moved into the channel between
  slices 1 and 2 (runs/images/outline_out-2.png).
- out-3 moved each ingress port's pins and credit return under the two
  slices nearest it, with the clock at mid-edge. The window compares
  followed their ports, as row 17 of the plan's review foresaw, and the
  window table crossed the spine to each of them: 23% more overflow and
  180 ps more at global route. Not kept.
- out-4 found that the placer had pulled every link's registers toward
  the middle: in release 1.0 slice 0's lie at x = 160 to 360 um, east of
  its link pins (4 to 98 um), slice 7's at 590 to 710 um, west of its pins
  (772 to 866 um), and the spine's ends are empty. Held under their pins,
  they filled the spine from end to end, but their 4-to-1 selects came
  with them, so the broadcast buses ran to every end: 46% more overflow
  than out-2, under the middle four slices
  (runs/images/outline_out-4.png).
- out-5 also held each merge's line registers (four beats and a header,
  546 flops a slice) under their slice. Each slice's line then reached the
  merge as four beats rather than one, and overflow rose to 761,234.
- Register polarity (synthesis only, no layout). With the top's registers
  kept by name the synthesis stores no complement whatever its polarity
  rule, so the netlist does not change. Stored complements with every name
  kept added 431 cells, and with registers merged saved 1,310 cells and
  1,453 inverters (2.4%), but in both the sign-off's register check
  failed (10,704 and 9,389 registers differ), so the top keeps its
  polarity.

Spine height with out-2's floorplan
-----------------------------------

The same placements at other spine heights, with the routing stage's own
repairs and its overflow check (runs h-200 and h-230 in runs/README.rst):

====== =========== ============== =========================================
Rows   WNS after   Overflow,      Routing stage
       tree        first route
====== =========== ============== =========================================
140    -75.8       38,631         not run
160    -66.2       10,047         not run
180    +12.6       530            stopped: congestion too high after repair
200    +37.8       88             76 tracks left, WNS -117.1 ps
230    +20.1       \-             52 tracks left, WNS -5.4 ps
====== =========== ============== =========================================

Release 1.0's floorplan left 122 single tracks at 200 rows and 11 at 235,
so the channel rows and the lighter spine grid do not lower the height at
which the top routes, and with out-4's regions at 200 rows 431 tracks were
left (2,497 with the regions alone, on release 1.0's floorplan).

What limits the outline
-----------------------

The spine holds about 55,000 cells, three times the requirements'
estimate of 19,000. At 107 rows they take 55% of its rows, and their own
short wires and pin access fill M2 and M4 (about 70% of their capacity
over the die, far more in the spine), while M6 over the slices stays at 28%:
long wires can use it only at the cost of a via stack and a climb out of
the spine at each repeater, which the router does not take. Room beside
the slices (out-2) spreads the cells but lengthens the wires by a third
and costs 120 ps, and moving logic toward its pins (out-3 to out-5) adds
more long wires than it takes away. The best of six attempts at the goal's
outline left 157,018 tracks of overflow, and the smallest spine that routed in any of these series is release
1.0's of 260 rows. Meeting 3.8:1 needs a top with far fewer cells and
nets in the spine, which is a change to the plan (the broadcast buses,
the two-line ingress buffers and the merges' line storage), not to the
floorplan. The goals stay in signoff/pending for A0 and B0 with release
1.0's figures, and the top keeps its 260-row spine.
