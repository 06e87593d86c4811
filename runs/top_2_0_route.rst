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
