Routing the release 2.0 top
===========================

This note records how release 2.0's top (6c98d18, flow of 2db947e) was
taken through detailed routing. Each run went through the flow's own
stages with 8 threads, from the stage that changed. WNS is at SS with 5%
OCV and 35 ps of uncertainty, hold at FF. "First route" is the global
route stage's route before its repairs, "flow route" its result after
them, against the allowance of 6 single tracks. The rebuild of 2db947e
gave top20-13's figures exactly (1,084 tracks, -203.8 ps). The runs at 185
rows set ``spine_rows`` to 185 for the run alone, and the flow keeps the
locked 107.

Slice clock pin access (W7)
---------------------------

The slices' pins lie on the slice's own tracks. The top's tracks have the
same offsets from the die's origin (M3 at 0.009 + 0.036k um, M5 at
0.012 + 0.048k, M7 at 0.016 + 0.064k), so a slice pin meets the top's
tracks only where the slice's x is a multiple of its layer's pitch. The
slice's 601 signal pins are all on M3 and ``clk_core`` alone is on M5, at
x = 49.824 to 49.848 um, centred on the slice's M5 track 1,038. The macro
stage put each slice on the site grid, and place_macro then moved slices
1, 3, 5 and 6 by 18 nm onto the M3 tracks of the link pins. Only slice 4
then also stood on the M5 grid:

======== =========== ============ ============== =================
Slice    x (um)      x mod 48 nm  clk_core (um)  Off its M5 track
======== =========== ============ ============== =================
u_slice0 1.080       24           50.916         24 nm
u_slice1 110.772     36           160.608        36 nm
u_slice2 220.428     12           270.264        12 nm
u_slice3 330.120     24           379.956        24 nm
u_slice4 439.776     0            489.612        on track
u_slice5 549.468     12           599.304        12 nm
u_slice6 659.196     12           709.032        12 nm
u_slice7 768.852     36           818.688        36 nm
======== =========== ============ ============== =================

Every M3 pin of every slice was on a track. The slice has no pin on M7.
The cause does not depend on the spine's height. At 107 rows the
detailed router stopped on the same seven pins::

  No access point for u_slice0/clk_core (mre_slice). 7 pins have none
  (mre_slice/clk_core N: 7). 7 pins of blocks lie on no track of their layer

and with slice 0 moved 18 nm off the M3 grid, all 601 of its M3 pins lost
their access instead.

The macro stage now places each slice on a multiple of the site width and
of the pitch of every vertical layer that carries a slice pin, 0.432 um
for M3 and M5, at the multiple nearest its old place within the core, and
checks each pin against its tracks. The slices stand at 1.296, 110.592,
220.320, 330.048, 439.776, 549.504, 659.232 and 768.528 um, so channels 0
and 6 are 9.612 um wide and the others 10.044 um. From top20-16 on the
router found every access point, at 107 and at 185 rows.

Long wires on their global routes
----------------------------------

We timed the buses of top20-13's placement on the placement estimate, on
the first global route and on the SPEF of each estimate. The estimate
already takes the held nets at M6 and M7 resistance (about 13 ohms a
micron), so the loss lies in the routes themselves. Bus bit 696, launched
at slice 2 for slice 7:

======================== =========== ===============
Spans 3 to 6 of bit 696  Placed      First route
======================== =========== ===============
Length of span 3         175 um      262 um (M6 119, M7 143)
Resistance of span 3     2.31 kohm   3.66 kohm
Load                     about 40 fF 54 fF
Wire to the next stage   28 to 31 ps 64 to 75 ps
Slew at the next stage   96 to 106 ps 200 to 230 ps
Stage, output to output  87 to 92 ps 138 to 151 ps
======================== =========== ===============

Over all 8,060 held nets the routes ran 1.38 times their bounding boxes
on the bus spans and trunks, 1.52 on the slices' line outputs and 2.13 on
the line spans. The excess was on M7. The guides show why: a span climbed
and fell in steps of a few gcells on its way over the slice, and left its
row at each end. The repeaters and OR stages were locked three bits a row
from the channel's foot, with no regard for the M6 straps, which cross each
channel every 5.4 um (two straps and their spacing take about four rows in
twenty). The top's channel straps also stood 2.97 um off the slices' own
M6 straps at 107 rows, so about one bit in five stood under a channel's
strap and as many again under the slices' straps. Each of those left its
M6 row at every channel or at every slice edge.

The fix has two parts. The top's M6 straps now stand at the heights of the
slices' M6 pins (flow/grid.tcl), and the channel rows under those straps
hold no wire cells (flow/wires.tcl). The bus band then rises from 68 to
86 um and the line band ends 105 um above the spine. On top20-13's
netlist at 107 rows the first route gives:

================== ======================= =======================
Held nets          Route over bounding box Wire below M6
================== ======================= =======================
bus spans          1.38, then 1.16         23.8 mm, then 3.5 mm
bus trunks         1.38, then 1.13         3.5 mm, then 0.5 mm
line outputs       1.52, then 1.22         7.3 mm, then 1.3 mm
line spans         2.13, then 1.51         10.2 mm, then 1.2 mm
================== ======================= =======================

The first route's WNS went from -292.5 ps (top20-16) to -170.3 ps
(top20-22), and its overflow from 1,198 to 10 tracks. The held nets' wire
below M6, their ways down at the jogs, fell from 45 to 6.5 mm. The buses
are kept from repair, so nothing mends a slow stage later. The 13,406 kept
cells (repeaters, launch buffers, OR stages and select cells) therefore
take LVT. With that (top20-24) every link meets on routed wires but one,
at -0.5 ps, where top20-23 left 33 link pins up to -54.4 ps.

Runs
----

WNS in ps, TNS in ns, overflow in tracks. The spine's M6 is open to the
spine's nets along its whole length unless the change says otherwise.

======== ==== ============================ ====== ====== ============= ==================== ==========================
Run      Rows Change                       WNS    WNS    First route   Flow route           Routed: WNS, TNS, hold,
                                           placed tree                                      router DRC
======== ==== ============================ ====== ====== ============= ==================== ==========================
top20-13 107  2db947e rebuilt              -7.3   -13.0  898, -326.2   1,084, -203.8, -37.3 stopped at global route
top20-16 107  slices on the 0.432 um grid  -7.9   -16.0  1,198, -292.5 766, -159.1, -15.1   stopped at global route
top20-17 185  185 rows                     +37.7  -9.3   7, -330.5     8, -231.9, -34.2     stopped at global route
top20-18 185  M6 straps with the slices'   +48.4  -5.3   10, -310.7    23, -210.5, -30.0    stopped at global route
top20-19 185  spine M6 open at 300-580 um  +33.7  -16.9  16, -365.9    102, -217.4, -34.9   stopped at global route
top20-20 185  spine M6 open at 280-590 um  +53.6  +10.1  6, -335.3     8, -261.6, -25.9     stopped at global route
top20-21 185  rows clear of the M6 straps  +53.7  -8.2   2, -169.4     2, -156.2, -11.0     -52.7, -0.80, +10.3, 0
top20-22 107  as top20-21, M6 open         -25.2  -10.5  10, -170.3    16, -134.2, -10.4    -119.1, -2.47, +10.2, 0 *
top20-23 185  as top20-22                  +54.4  -5.0   7, -164.2     1, -134.2, -6.7      -54.4, -0.47, +10.7, 0
top20-24 185  LVT wire and select cells    +62.0  +36.7  0, -127.0     0, -96.5, -2.0       -82.2, -0.49, +10.2, 0
top20-25 107  as top20-24                  +54.1  +33.6  11, -110.9    13, -49.8, -0.37     -373.3, -26.1, +10.1, 0 *
======== ==== ============================ ====== ====== ============= ==================== ==========================

A star marks a trial: the flow route left more single tracks than the
allowance of 6 (16 and 13, each on its own edge with free tracks), so the
allowance was raised for that run alone to see whether the router clears
them. It did, with no violation left.

- top20-17 stopped on 5 single tracks at the west edge of slice 1, where a
  pair of M7 straps stands 0.2 to 1.4 um inside the slice, and 3 at the
  mouths of the merge channels 1 and 5.
- top20-18 moved the channel straps to the slices' heights. Alone it
  changed nothing at slice 1, because the bits under the straps still had
  to leave their rows.
- top20-19 and top20-20 closed the spine's M6 outside its middle, which
  cleared the channels' mouths at 185 rows on release 2.0's first netlist
  (runs/top_2_0_heights.rst). On top20-18's placement that cut the long
  nets' wire on the spine's M6 from 144 to 47 mm. Closed from 300 um, it
  cut off ingress port 0's pins (93 tracks over at x = 290 to 300 um), and
  from 280 to 590 um slice 1's edge still stopped the stage.
- top20-21 cleared slice 1's edge and the mouths, and routed. With the
  rows fixed, top20-23 routed as well with the spine's M6 open, so the
  closed span is not needed and is not in the flow.
- At 107 rows the flow route leaves 13 to 16 single tracks in the spine's
  columns of M5 straps under the east ends of slices 1 and 5 (x = 200.6
  and 632.7 to 638.4 um), among ingress port 3's nets, the launch trunks
  of slice 5 and the repair buffers there.

top20-24 is the layout of the final flow at 185 rows, with its GDS, LEF
and three timing views: 869.67 x 249.75 um, 3.48:1, 217,200 um2, 80%
utilization. The router's check and the antenna check found nothing on
top20-21 to top20-25.

Routed timing
-------------

top20-23's worst paths are the links to slices 0 and 7 (-54.4 ps,
``g_ingress[0].u_ingress.bus_window[2]`` to ``u_slice7/lk1_window[2]``),
five BUFx12f stages of 87 to 131 ps on extracted wires and two OA222x2
levels of 197 ps. In top20-24 the links meet and the spine's own paths
set WNS: ingress 3's ``launch_beat[1]`` to the arbiter's ``link_free``
(-82.2 ps) and the register block's ``freed_sum`` (-70.8 ps). The repair
on routed wires works with scan_en free, and its worst path (-2.27 ns) is
a scan-enable path, so it mends no functional path, and the spine's
paths stay about as the global route stage left them (-90.8 ps there).

At 107 rows the route stage costs the spine far more. In top20-25 the
arbiter's ``link_free[14]`` from ingress 0's ``launch_beat[1]`` met by
118.3 ps on the global routes, through 10 repair buffers, and missed by
373.3 ps after the route stage, through 18, most of them BUFx2 slew
buffers of 58 to 87 ps each. The repair on routed wires chases the
scan-enable paths (-2.71 ns) and the egress slews that it may not mend,
so nothing takes the functional paths back.

What limits the top
-------------------

- At the locked outline of 107 rows, global routing still leaves 13
  single tracks over in two columns of M5 straps, against the allowance
  of 6, so make top stops there. Routed as a trial they cleared.
- The links now meet. The spine's own paths miss by up to 82 ps on
  routed wires at 185 rows and by 373 ps at 107, and the last repair,
  which works with scan_en free, does not see them. It should judge setup
  with scan_en held and repair the enable's slew on its own.
- The egress lines break the slew limit of 320 ps at 1,111 to 1,187 pins
  (slice ``so_*`` pins, line repeater inputs and OR stage inputs, up to
  692 ps). The lines are kept from repair and run from the slice's pin up
  to their row above the buses and over to the channel. The limit was
  already broken at 521 pins in the placement of 2db947e, and the higher
  line band raised that to 692 at 107 rows. The lines could take the rows
  below the buses, or a repeater where each rises.

What failed or went unchecked
-----------------------------

- No sign-off run was made on any of these layouts, so DRC and LVS by
  the sign-off decks, IR drop and flat timing are unchecked. The DRC
  figure is the router's own check.
- The slice was rebuilt from the same RTL in each build folder, since its
  stages hash the scripts. Its views did not change.
- Each figure comes from one placement, and top20-9 against top20-9s2 showed
  how far a seed moves them.
- The comments of macros.tcl, grid.tcl and wires.tcl were reworded after
  the last runs. The stage stamps will therefore rerun those stages once,
  with the same result.
- B0 was not built with these changes.
- The runs used 2db947e's netlist. Main has since changed the slice's
  lookup, the register block and the top's constraints (d611339); the
  flow changes apply to it unchanged but were not rebuilt there.

On main's netlist at 107 rows
=============================

These runs rebuilt main at b496197, which adds a reservation to the
slice's lookup and response fields to the register block, at the locked
outline of 107 rows. The slice came first (``s20-3``: setup +9.7 ps, hold
+13.2 ps, no router violation). Each top run went through the flow's own
stages with 8 threads, from the stage that changed, and the allowance of 6
single tracks stayed as it is. The flow of top20-25 left 466 tracks over
on the new netlist (top20-26), so top20-25's 13 tracks were the tip of a
wider problem.

Strap columns
-------------

Every edge over in top20-26 was horizontal and lay in a gcell column of the
spine's M5 straps or beside one, at all heights of the spine: 112 tracks in
the column at x = 632.7 um, the rest at 189.8, 200.6, 583.7, 621.9, 627.6
and 660.1 um. These are the columns where the spine's demand peaks, around
the egress pins and the mouths of the merge channels 1 and 5. Some 1,330 to
1,395 nets cross them on M2, M4 and M6, against 800 to 950 in the middle
of the spine. No one kind of net dominates there. At x = 632 um the largest
shares were the launch registers of ingress 2 and 3 to their launch buffers
under slice 5 (about 230 nets), the egress merge to its pins, and the
ingress units and window copy 1 among themselves.

A column's capacity fell at every strap. Each M5 strap met every rail
through a via stack, and its M4 pads (104 by 24 nm, off the M4 tracks) took
42,500 M4 tracks over the die by the router's count, some 40% of M4 in the
strap columns. We rebuilt the grid on top20-26's placement and routed it
again, with these results:

======================================================= ===========
Spine straps (top20-26's placement)                     First route
======================================================= ===========
M5, a via stack at every rail (top20-26)                366
M5, the stacks' M3 and M4 pads on the tracks            30
M3, 0.09 um, full vias to the M6 straps                 9
M3, one row of cuts to the M6 straps, on the tracks     0
M5 with no via to the rails (a bound)                   1
======================================================= ===========

The top's rails are now fed by M3 straps (flow/grid.tcl). From M3 the rails
need only V2, and the stack meets M4 where the strap crosses an M6 strap,
once every 5.4 um of height. With them the first and the flow route left
nothing over (top20-27). Two other changes were tried and dropped. A
placement density of 0.50 on top20-26's flow (``dens-1``) spread the
spine's cells towards its ends but left 925 tracks over, and launching the
ports over slices 3 and 4 on top20-28's flow (``launch-1``) moved the
overflow to x = 590 to 610 um and let the repairs run to 868 tracks and
-291.3 ps.

Crosstalk cures
---------------

On global routes the router's design repair added 18,325 to 20,787
buffers, about 1,400 um2 of cells in a spine of 11,200 um2, for nets that
it judged to need sharper edges among the slices (its lines are in
tools/logs.rst). No sign-off limit asks for these cures. The top's sessions
now leave them out (tools/README.rst), and the same repair then adds 73
buffers. With the line buffers below and the enable freed, the flow route
of top20-28 had risen to 61 tracks; without the cures top20-29 left 5,
within the allowance.

Setup repair on functional paths
--------------------------------

The repairs on global and routed wires now free scan_en, so that they see
the slew of the enable's tree and the hold of the shift paths, and take the
enable's paths and those into the scan inputs out of setup, since shift
times them at 10 ns. The routed repair of top20-25 had worked on the
enable's paths at the functional period, and that of top20-30 works on the
functional paths alone (the router's lines are in tools/logs.rst):

======== ========================================= =========================================
Run      Routed repair, start                      Routed repair, end
======== ========================================= =========================================
top20-25 -2,931.0 ps, hold +6.2 ps, 8,947 pins     -2,709.9 ps, hold +10.1 ps, 1,187 pins
         over their limits                        over their limits
top20-30 -26.6 ps, hold +5.9 ps, 11 pins           +1.5 ps, hold +10.3 ps, none
======== ========================================= =========================================

Line slews
----------

The slice drives each line output through a BUFx3 and 20.2 fF of its own
wire. Its view gives a transition of 113.8 ps at that load, 322 ps at
46.1 fF and 707 ps at 92.2 fF, and the lines from the pins to their
repeaters and OR stages came to 48 to 68 fF. Each line now takes a BUFx6f
under its pin in the select band's stretch, which drives it up over the
slice. That cleared every line on global routes (top20-28). After routing
two lines of slice 1 stayed at 319 and 371 ps (top20-29), each routed 273
and 285 um through the spine. Over slices 1, 2, 5 and 6 a line's row
carries both the span from the outer slice and the inner slice's own line,
so three lines a row asked for six of the row's four M6 tracks. The lines
now take a row each and reach 141.5 um above the spine.

======== ============================== =============================
Run      Pins over the limit            Worst
======== ============================== =============================
top20-27 1,236, global routes           544 ps, an OR stage input
top20-28 0, global routes               \-
top20-29 1, routed                      371 ps, line_rise_1_129
top20-30 0, routed                      \-
======== ============================== =============================

Runs
----

WNS in ps, overflow in tracks, at 107 rows. Run names are those of
runs/README.rst.

======== ================================ ====== ====== ============= =================== ==========================
Run      Change                           WNS    WNS    First route   Flow route, WNS,    Routed: WNS, TNS, hold,
                                          placed tree                 hold                router DRC
======== ================================ ====== ====== ============= =================== ==========================
top20-26 b496197 rebuilt                  +13.2  +19.1  366, -108.8   466, -47.1, +9.8    stopped at global route
dens-1   placement density 0.50           -45.9  -71.0  925, -133.7   1,053, -72.9, +9.1  stopped at global route
top20-27 M3 straps                        +9.5   +26.2  0, -92.4      0, -60.5, +10.4     not routed
top20-28 line buffers, enable freed       +1.4   -0.4   20, -93.4     61, -49.0, +6.4     stopped at global route
launch-1 launch over slices 3 and 4       -13.8  -26.2  85, -68.8     868, -291.3, +0.6   stopped at global route
top20-29 no crosstalk cures               +13.5  +36.9  8, -109.1     5, -46.9, +5.7      +1.0, 0, +10.4, 0
top20-30 one line a row                   -22.7  +14.2  4, -118.6     3, -55.4, +8.0      +1.5, 0, +10.3, 0
top20-31 B0 of top20-30                   -81.9  -129.1 0, -150.5     10, -146.2, +5.2    stopped at global route
top20-32 top20-31 past the allowance      -81.9  -129.1 0, -150.5     10, -146.2, +5.2    -118.6, -4.33, +1.0, 0 *
======== ================================ ====== ====== ============= =================== ==========================

A star marks a trial, whose allowance was raised to 10 for the run alone.

top20-30 is the layout of the flow at the locked outline, with its GDS,
LEF and three timing views (runs/images/top20-30_layout.png): 869.67 x
228.69 um, 3.80:1, 198,885 um2, 87% utilization, 79,743 cells of
13,271 um2 besides the slices. Its final reports give setup +1.53 ps at
SS and hold +10.34 ps at FF (+32.9 ps at SS), with no pin over its limits
of slew, capacitance or fanout, the scan enable free or held. Its worst
paths run from window copy 1's limits to the window match of ingress 2
(+1.5 ps) and from ingress 2's request to the arbiter's ``link_free``
(+2.1 ps). Every link meets. The router's check and the antenna check
found nothing.

B0
--

B0 (top20-31) starts from A0's stitched netlist, and its repairs may not
rebuild logic. Placed, it missed by 81.9 ps where A0 missed by 22.7, and at
global route by 146.2 ps (TNS -10.3 ns). Its worst paths are those of
top20-30, from window copy 1's limits through the window match, 32 gates
deep, most of them AO and OA gates, which A0's repairs rebuild (829 cones
at placement and 500 after the tree in top20-30) and B0's may not. Its
global route left 10 single tracks, all vertical, over the south edge of
slice 5 at x = 620 to 625 um, among the launch trunks of ports 2 and 3 and
the bus descents to the slice's second link half. Routed as a trial past
the allowance (top20-32), it ends at -118.6 ps with hold +0.96 ps, no pin
over its limits and no router violation. The B0 slice routes (``s20-4``:
+18.6 ps, hold +12.0 ps).

What limits the top
-------------------

- A0 meets setup by 1.5 ps at SS. The repair stops once it meets, so the
  window match and the arbiter's ``link_free`` have no margin for the
  sign-off's own extraction.
- The tree and global route stages add some 11,700 hold buffers, about
  6,600 of them on the chains' scan inputs and 3,400 on the ingress units'
  data inputs. The flow route leaves 3 single tracks of the 6 allowed.
- B0 misses setup by 118.6 ps on the window match, which its repairs may
  not rebuild, and its global route leaves 10 single tracks at slice 5's
  edge. It needs a netlist that already holds the rebuilt cones, or a
  window match built for the clock in the RTL.

What failed or went unchecked
-----------------------------

- No sign-off run was made on these layouts. DRC and LVS by the sign-off
  decks, flat timing and the IR drop are unchecked, the last with the
  spine's straps now on M3 at 0.09 um, whose resistance a micron is 1.9
  times that of the M5 straps.
- B0's equivalence and pin checks were not run, nor the CI flow.
- Each figure comes from one placement. The flow route of top20-29 and
  top20-30 left 5 and 3 single tracks, close to the allowance.
