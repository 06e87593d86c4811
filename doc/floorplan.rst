Floorplan, grid, clock and scan
===============================

The engine is laid out as one row of eight hardened slices along the north
edge of ``mre_top`` and a spine of top-level logic under them. Every slice
pin is on the slice's south edge, facing the spine, so the top routes to the
slices only from below and crosses them on M7 alone. This note gives the
sizes we build A0 with, how each was found, and what B0 keeps from A0.

The figures below are from the synthesis of the current RTL. The floorplan
stage derives them again from every new netlist, so they follow the RTL.

Slice outline
-------------

The core is the synthesized area over the planned utilization of 50%,
counted as cells and macros over the core. Flops that take a scan flop after
the floorplan are counted at the scan flop's size.

======================================= ===============
Quantity                                Value
======================================= ===============
standard cells after synthesis          3,187 um2
growth from the scan swap               451 um2
macros (4 x 1,404.5 + 4 x 68.1 um2)     5,890 um2
core at 50%                             19,055 um2
core (724 rows, 1,806 sites)            97.52 x 195.48 um
die, with a 1.08 um margin all round    99.68 x 197.64 um
======================================= ===============

The height is the larger of two figures. A 2:1 core of that area is
195.2 um tall. The macro column must also fit below B0's north edge with its
halo, so B0's core top, 1.08 um plus the A0 rows less the strip, must be at
least 186 + 2 um. That gives 722 rows and does not bind here. The width then
follows from the area. The 1.08 um margin keeps the M5 straps clear of the
M3 and M5 signal pins on the south edge.

Revision B0 loses 4% of the slice height, 29 rows (7.83 um), off the north
edge. Its core is 695 rows tall, its top at 188.73 um, above the macro
ceiling and halo at 188 um. With the same cells B0's utilization rises to
about 52%.

Slice macros
------------

The fakeram LEFs put every signal pin on the macro's west edge in R0 (M4),
with the read data in the lowest 37 um of the 84 um sum macro and the
address, enables and clock in its top 6 um. Orientation is chosen from that.

================= ========= ======= ============ ==========================
Macro             Place     Orient  Lower edge   Pins face
================= ========= ======= ============ ==========================
sum bank 0 half 0 west      R180    14.04 um     east, read data at the top
sum bank 1 half 0 west      MY      101.81 um    east, read data at the bottom
sum bank 0 half 1 east      MX      14.04 um     west, read data at the top
sum bank 1 half 1 east      R0      101.81 um    west, read data at the bottom
tag way 0 to 3    south row MY R0   14.06 um     in pairs, across a channel
================= ========= ======= ============ ==========================

Each macro is placed within one track of the place computed from the rows,
so that its M4 pins lie on M4 tracks. Placed exactly on the row grid, the
R0 and MY macros left 934 pins that the router could not reach.

- The two columns are flush with the core edge, so no short rows are left
  beside them. Their read data pins meet at the middle of each column, around
  y = 100 um, where the adder lanes of that half are placed.
- The tag macros stand in two facing pairs about the slice's centre line with
  an 8 um routing channel between the pins of each pair. The lookup and the
  input queues sit above and below them.
- Every macro lies between y = 14 and 186 um. The 14 um band at the south
  edge holds the input and output queue registers next to the pins.
- Rows are cut 2 um around every macro, and pieces under 14 um wide are
  dropped because they could get no tap.

Slice pins
----------

All 602 signal pins are on the south edge, on M3 and M5, at least two tracks
apart. Each group faces its partner in the spine. In release 2.0 the pins of
the two links alternate bit by bit (``lk0_data[0]``, ``lk1_data[0]``,
``lk0_data[1]`` and so on), the first half of the bits west of the clock
and the rest east of it, so that both selects of a bit sit together and a
bus bit comes down to the slice once (runs/wires.rst, wires-2).

================================ ====================== ==========================
Group                            Edge share (west = 0)  Partner at the top
================================ ====================== ==========================
lk0_*, lk1_*, first half         0.03 to 0.33           link selects under the slice
so_*                             0.35 to 0.48           OR stage of the half's line bus
clk_core                         0.50                   clock trunk
rst_core_n, st_*, sw_*, scan     0.52 to 0.65           tracker, register block, reset pipeline
lk0_*, lk1_*, second half        0.67 to 0.97           link selects under the slice
================================ ====================== ==========================

A0 writes the pin places to ``pins.tcl`` and B0 places its pins from that
file, so both revisions have the same pins.

Top outline
-----------

========================================== ===============
Quantity                                   Value
========================================== ===============
slice row (8 x 99.68 um and 7 channels)    866.92 um
core width, on the site grid               867.51 um
spine (107 rows)                           28.89 um
core height (spine and 732 slice rows)     226.53 um
die                                        869.67 x 228.69 um
outline                                    3.80 : 1, 198,885 um2
die in B0, 29 rows lower                   869.67 x 220.86 um (3.94 : 1)
========================================== ===============

Release 1.1 kept a spine of 260 rows, a die of 869.67 x 270.00 um at
3.22:1, because no shorter spine routed then. Release 2.0's floorplan
(commit f49615e onward) differs from it as follows.

- The slices stand on a 0.432 um grid, a multiple of the site width and
  of the M3 and M5 pitches, so that every slice pin lies on the top's
  tracks (runs/top_2_0_route.rst, W7). Channels 0 and 6 are 9.61 um wide
  and the others 10.04 um.
- Each channel holds 732 rows of 159 to 167 sites, 0.5 um clear of both
  slices, with a tap at each end and a soft placement blockage. They hold
  the long wires' repeaters and OR stages alone.
- A stage between the flop swap and the first placement (6_wires) builds
  the long wires. Each slice's two selects of a bit are locked together in
  an eight-row band at the top of the spine under the slice's pins. Each
  port's buses start at a launch buffer under the slice nearest its pins
  (slices 2 and 5), locked below that slice's selects, so that its rise to
  M6 is also the slice's way down. Every channel holds one repeater a bit,
  locked at the bit's own row, three bus bits a row, and the line outputs
  meet at one OR4 a bit in channel 1 or 5 under their merge, one line a
  row. Each line output drives a BUFx6f under its pin, in the select band's
  stretch under the line pins, which drives the line up over the slice.
  Rows under the M6 straps stay empty, so the buses reach 86 um above the
  spine and the lines 141.5 um. These cells and the selects are LVT, since
  no repair sizes them.
- The nets of the launch buffers, line buffers and repeaters (8,060) are
  held to M6 and M7 and kept from the repairs. The spine's own nets stay
  below M7, clear of the edges' M7 tracks. They may use M6 between the
  spine's straps: with M6 closed, as the plan for release 2.0 asks, the
  middle of the spine stayed about 500 tracks short (top20-10).
- The ingress and credit pins stand at the two ends of the middle third,
  22 um a port, ports 0 and 1 at the west end and 2 and 3 at the east end,
  since the middle of the spine holds the window table and the window match.

The spine's height of release 1.1 is set by the horizontal wires that cross its middle.
There the window registers of the register block feed the compares of all
four ingress units (eight windows of base and limit, about 940 bits to each
unit), and the ingress, credit and egress pins enter at the same place.

- At a 50 um spine the global route overflowed over the whole height of the
  spine between x = 350 and 390 um. The worst column of gcells (x = 357 um)
  asked for 2,403 horizontal tracks and had 2,045, or 40.3 tracks a micron of
  spine on M2, M4 and M6 after the routing reserve. The worst columns are
  those of the M5 straps, whose vias down to the rails at every row take M4
  tracks, so their capacity is the one that binds.
- The demand across a column is set by the netlist and by how the cells
  spread along the spine, not by its height, so it stays close to 2,400
  tracks as the spine grows. Filled to the brim, that is 60 um.
- At 67.5 um (250 rows) the column is filled to 88%. The first global route
  still left 15 tracks of overflow, and 52 after the repairs, all of them
  single tracks in strap columns. We fill it to 85% at most, which takes
  2,403 / (0.85 x 40.3) = 70.2 um, or 260 rows.
- At 260 rows, with 5% of M4 kept in hand (see Routing), the first global
  route left 0 and 5 single tracks over in two runs with the same placement
  and routing settings, and one after the repairs. A trial at 270 rows left
  0 and then 4, so beyond 260 rows the spine's height no longer decides the
  route.
- The outline is then about 3.2:1 (3.3:1 in B0), not the requirements'
  "about 4:1". The requirements estimated the top at 19,000 cells, and it
  holds about 55,000 after synthesis, almost three times as many, all of
  them in the spine. The slice row fixes the width, so the extra logic and
  its wires can only go into the height.
- The channels between slices are 10 um, under the 12 um limit. They get no
  rows. A 9 um row there takes a tap cell at each end, but in trial out-2
  the placer put 18,600 cells into such rows, up to 190 um from the spine,
  and the top's wires grew by a third (runs/top_outline.rst).
- Before the spine was widened, the reserve on M4 to M7 was cut from 25% to
  10% and the top was placed with routability driving, which left 19,000
  tracks over at 50 um. Two other placements were tried there and dropped.
  Fencing each slice's link registers under its slice left 31,800 tracks
  over in the middle, and a placement density of 0.45 left 13,100 and cost
  250 ps of setup.
- The locked limits now ask for 3.8:1 and at most 199,100 um2, a spine of
  107 rows. With the slices' M6 open to the top, trials at 107, 170, 200,
  220 and 235 rows left 534,706, 139,787, 122, 42 and 11 tracks over after
  the repairs (runs/top_outline.rst). M6 over the slices is used at 11 to
  15%. The edges left over are single tracks on M2 and M4 in the middle of
  the spine, where the ingress pins enter, so the spine's own short wires
  set its height and 260 rows stay. For release 1.1 six attempts at 107
  rows (long nets on M6 and M7, channel rows with a lighter spine grid, the
  ingress pins spread, link and line registers held under their slices)
  left 157,018 tracks over at best, and no spine under 260 rows routed.
  Both outline goals are pending.
- B0 takes the same strip off the north edge of the top. The slices keep
  their south edges, so every south and west pin of the block stays put.

Top pins
--------

================================ ================================================
Pins                             Place
================================ ================================================
ig0 to ig3 with cr0 to cr3       south edge, middle third, each credit port beside its ingress port
clk_core, rst_core_n             south edge, at mid-edge
eg0, eg1                         south edge, under the merges at slice boundaries 1/2 and 5/6
apb_*                            west edge, 2 to 27 um
clk_apb, rst_apb_n, scan ports   west edge, 27 to 39 um
================================ ================================================

No pin is on the north or east edge.

Power grid
----------

========== ======================================= =========================
Layer      Slice                                   Top
========== ======================================= =========================
M1, M2     rails on the rows                       rails on the spine's rows
M3                                                 0.09 um straps, 5.4 um pitch; in the channels 2.736 um
M5         0.12 um straps, 5.4 um pitch
M6         0.288 um straps, 5.4 um pitch, pins     0.288 um straps, 5.4 um pitch, spine and channels
M7                                                 0.544 um straps, 5.4 um pitch, pins
========== ======================================= =========================

- The slice's M5 straps cross the macros and drop onto their M4 rails.
- The slice's M6 straps are its supply pins. Only the 35 pairs below B0's
  north edge are drawn, so the top joins the same pins in both revisions. The
  rows above them in A0 are fed by the M5 straps.
- The top's rails are fed by M3 straps, which join the M6 straps through
  single-row vias. The top had M5 straps until top20-26, whose via stacks
  down to the rails crossed M4 at every row and took about a third of M4's
  tracks in each strap column. At 107 rows the spine's global route then
  overflowed in those columns alone.
- Each channel holds three or four M3 strap pairs, 2.736 um or more apart:
  the one or two pairs that the 5.4 um pitch puts there, and copies of them
  with their vias inside the channel alone (flow/grid.tcl). With one pair,
  the channels' bus repeaters drew 0.22 mA through each single-cut stack to
  M6 and dropped 1.61% at the foot of channel 5.
- The top's M6 straps in the channels stand at the heights of the slices'
  M6 pins, whatever the spine's height.
- The top's M7 straps cross every slice and join its M6 pins. Their V6 cuts
  stand 0.08 um apart, because the kit's tighter default breaks the V6
  spacing rule.
- The static drop limit is 2.0% in the slice and 1.0% at the top. The
  sign-off's drop analysis feeds the top from its M7 straps and takes each
  slice's power into one node at the slice's centre, on its M6 pins. With
  M7 at a 10.8 um pitch the current reached that node through the V6 cuts
  of the straps' crossings within about 5 um, and the drop there was 6.35 mV
  (1.008%) in route-8. The M7 pitch is now 5.4 um, which doubles the V6
  cuts onto every slice pin and halves the M6 run to the nearest strap.
- The slice routes no signal on M6, so its abstract opens M6 between its
  straps. The top's own M6 straps are held off the slices by obstructions
  while the grid is drawn, so they stop at the slice edges as before, and
  the top's signal wires may then run on M6 over the slices.

Clock
-----

clk_core enters at the middle of the south edge. The top builds a balanced
trunk along the spine to every slice's clock pin, and each slice builds its
own tree from its south-middle pin. The budgets hold under 5% OCV at SS.

================== ========= ========================= =========
Budget             Limit     With 5% OCV               Nominal
================== ========= ========================= =========
block insertion    595 ps    x 1.05                    565 ps (230 top + 310 slice)
slice insertion    350 ps    x 1.05                    333 ps, planned 310 ps
slice skew         80 ps     +10% of 250 ps branches   55 ps
block skew         100 ps    +10% of 500 ps branches   50 ps
================== ========= ========================= =========

OCV spreads two sinks by 5% late on one branch and 5% early on the other,
below the last buffer they share. In a slice the branches below the common
trunk are about 250 ps deep, across the block about 500 ps.

Both trees are built from LVT buffers (BUFx4 to BUFx12f, a BUFx16f at the
root) with a skew bound of 40 ps at the top and 20 ps in the slice, and
their wires are estimated at M5's resistance. The tree builder would put the SRAMs on a macro tree of their
own, clocked apart from the flops, so their clock pins are taken off the net
for the build. Each then gets a BUFx12f beside its pin, driven from the
nearest net of the register tree below its old net. A gated clock therefore
stays gated. On a leaf net directly, the macro's pin and its wire slowed the
leaf by up to 100 ps.

From the tree on, every stage holds the slow and the fast corner, reads the
constraints again with the tree in place (so that the port budgets count from
the mean register arrival) and repairs hold at both. The routed slice reads
the constraints once more on extracted wires before its last repair, because
the extracted tree is faster than its estimate and the register nearest the
mean changes with it.

Routed slice at SS, from extracted wires, each figure midway between the
early and the late arrival:

=============================== ============================
Figure                          Value
=============================== ============================
register insertion              224 to 252 ps, mean 239 ps
SRAM clock pins                 179 to 277 ps
insertion in the slice view     165 to 202 ps early, 276 to 313 ps late
=============================== ============================

At the top the slices' views carry their own insertion, so the tree builder
balances the top's flops against the slices' flops. Before the tree, the
placement stage takes the slice clock pins early by that insertion, as the
tree will deliver them, or the slices' outputs read as 240 ps late.

The builder balances each slice pin by the view's late insertion (287 ps at
SS), while the slice's registers arrive at 239 ps on average, midway between
early and late. After the tree (estimated wires, SS, late arrival) the
figures are:

=============================== ============================
Figure                          Value
=============================== ============================
slice clock pins                243 to 247 ps
slices' registers, by the slice 467 to 499 ps
top's own registers             516 to 540 ps, mean 526 ps
=============================== ============================

The trunk to the slices is thus about 15 ps later than the planned 230 ps,
and the top's registers stand at the planned 540 ps, within the 595 ps
insertion limit. The slices' registers stood about 40 ps ahead of the top's
in that first build.

The block's skew takes each slice's whole spread of register arrivals
(about 106 ps with the derates), and the branch point gives about 13 ps
back, so the eight slice pins must arrive within a few ps of each other.
Every slice clock pin therefore has a buffer of its own 2.5 um below it,
fed from the leaf net that the tree builder gave the pin and sized so that
the slices' latest registers (the pin's arrival plus the view's clock tree
path at the pin's slew) meet. The top's two subtrees beside the slices take
a delay buffer at their roots that keeps the top's flops 26 ps below the
slices. After the last repair on routed wires, the pin buffers and the
leaves that feed them alone may change threshold voltage, whichever brings
the slices nearest each other on the extracted wires. The block's skew with
derates is 98.1 ps in A0 and 92.9 ps in B0, with insertion 584.3 and
560.9 ps (runs/a0_closure.rst).

Routing
-------

The slice routes on M1 to M6 and the top on M1 to M7, signals from M2 and
clock nets from M4 up. Global routing keeps 20% of every layer in hand in
the slice. At 25% the slice's input buffers left one edge beside the link
pins over by a track that was in fact free. The top keeps 20% on M2 and M3
and 5% above. While the spine had M5 straps, their columns bound, because
the straps' vias down to the rails at every row took M4 tracks, and with
10% kept on M4 a few of those columns stayed one track over.

After the repairs on the global routes, the incremental route is followed
by a full one, which spreads again the single tracks that the incremental
route leaves. A stage that leaves overflow after global routing stops the
flow, and its DEF is kept for the congestion map. The top alone may leave
up to six gcell edges over by one track each, where the router still finds
free tracks, because the repairs left such edges at every spine we tried
from 260 rows up (six in B0 once every slice clock pin had its buffer).
Its detailed route's DRC count judges them.

The top's clock tree keeps the wider routing rule to the upper half of the
tree. With the tree builder's default for a top with blocks, every net into
a slice took it too, and at the clock pin of slice 4, which the slice's
edge leaves a single M5 track, that net asked for three.

A port that meets logic, rather than a register or a buffer, gets a BUFx3
after the first placement, and later repairs may not remove it. These are
214 ports in the slice, the scan outputs among them, and 550 at the top.
The floorplan check fails on a placed port of either level that still meets
other logic.
scan_en gets its buffer tree from the placement repair (at most 64 loads a
net in the slice).

The routed slice is filled with FILLER cells of both flavours. Its LEF comes
from the finished layout with every used layer closed over the outline. Its
Liberty views are written one corner a session from the constraints without
set_driving_cell, with the parasitics of the finished layout. The GDS is
merged by KLayout with the platform's layer map, each standard cell from the
kit's GDS. The fakeram macros have no GDS and stay empty cells. The DEF puts
pins on the .PIN datatype (251) alone, so the merge copies every pin shape to
the drawn metal of its layer, where the top's wires meet it.

First pass of A0, slice, at SS for setup and the worse of SS and FF for
hold (ps, um2):

============== ====== ===== ====== ======== ===== ================
Stage          WNS    TNS   Hold   Overflow DRC   Cells and macros
============== ====== ===== ====== ======== ===== ================
placement      +66.2  0                           9,690 (51%)
clock tree     +34.3  0     +7.8                  10,044 (53%)
global route   +52.0  0     +10.8  0              10,111 (53%)
detailed route +56.7  0     +12.9           0
finished       +56.7  0     +12.9           0     10,173 (53%)
sign-off       +68.0        +12.2
============== ====== ===== ====== ======== ===== ================

The last row is the sign-off command's own slack check over both modes and
every corner, from its own extraction. Its electrical, placement and routing
checks pass on the same layout. DRC, LVS, IR drop and the rest were not run
in this pass.

First pass of A0, top, with the 70.2 um spine, figures as for the slice
(overflow in tracks):

============== ====== ===== ====== ======== ===== ==================
Stage          WNS    TNS   Hold   Overflow DRC   Cells and macros
============== ====== ===== ====== ======== ===== ==================
placement      +50.6  0                           169,563 (73%)
clock tree     +33.1  0     +10.0                 170,493 (73%)
global route   +25.1  0     +11.2  1              170,999 (74%)
detailed route                              0
finished       +47.4  0     +10.2           0     170,999 (74%)
============== ====== ===== ====== ======== ===== ==================

The first global route left 5 tracks over, the repairs on it 26, and the
full route after them a single track at (368.2, 58.1) um. The detailed
router's main pass ended with three end-of-line faults on M4 at
(345.5, 54.4) um, where more nets met than tracks, and its repair rounds on
extracted wires cleared them. Pin access, antennas and the final check are
clean. The top was not put through sign-off in this pass.

On the extracted top the slice clock pins are reached at 255 to 260 ps and
the top's registers at 532 to 553 ps (mean 541 ps) at SS, so the slices'
registers come at about 479 to 512 ps.

Scan
----

Every flop but the synchronizer stages is swapped for SDFH after the
floorplan. SDFH has only QN, like the DFFHQN that synthesis maps to, so the
swap changes no logic, and the chains invert at every flop.

- Slice: 8 chains of 839 or 840 flops (6,716 in all), stitched by location
  after the first global placement. The flops are cut into eight vertical
  bands of equal count, and each chain runs up the western half of its band
  and back down the eastern half, so that it starts and ends at the south
  edge. The RTL ties scan_out low. The stitch puts an AND with test_mode in
  front of each scan_out, so the outputs stay low in functional mode.
- Top: chains 0 to 7 run from the west pins through u_slice0 to u_slice7 in
  order, as the RTL connects them. The top's clk_core flops (about 17,800)
  are cut by height into three bands of equal count across the spine, which
  form chains 8, 9 and 10. Chain 11 holds the clk_apb flops (80). Each is a
  loop out from the west edge along the spine and back, and each ends in an
  AND with test_mode in front of its scan_out pin, which the RTL ties low.
- The ten sync_2ff stages are plain flops on no chain, so no chain can end on
  a synchronizer's first stage.
- The floorplan check follows every chain from its scan_in pin to its
  scan_out pin, and fails where chains 8 to 10 differ by more than one flop
  or a chain holds a flop of the other clock.

Port budgets of the slice
-------------------------

The slice's port delays follow the top's pipeline. In release 2.0 the links
come from the launch registers in the middle of the spine (cycle 3) over the
broadcast buses on M6 and the link selects, with no register between, up to
about 450 um to slices 0 and 7. The status, line output and sweep signals
run to registers in the middle of the spine, up to about 400 um away. At SS
a kit flop gives about 100 ps from clock to output into a few fF, and 400 um
of buffered wire takes about 220 ps. The trial of the buses on release 1.1's
netlist took about 150 ps a repeater stage with the selects' loads on the
way (runs/wires.rst), so the links get most of the cycle.

=========================== ======= ======== ==================================================
Ports                       Dir     Max      Derivation
=========================== ======= ======== ==================================================
lk0_*, lk1_* (not credit)   in      750 ps   100 ps clock to output, four repeated stages over
                                             up to 450 um of M6 (about 500 ps), the select, 5%
                                             OCV; the slice keeps 391 ps to its queue registers
rst_core_n, so_grant,       in      450 ps   100 ps clock to output, 220 ps for 400 um, 5% OCV,
st_credit, sw_*, scan                        about 100 ps for detours in the spine
lk*_credit, st_*, sw_done,  out     650 ps   400 um (220 ps), 25 ps setup and OCV at the far
sw_count, so_*                               register, with twice that kept for the spine; the
                                             slice keeps 491 ps for 100 ps clock to output and
                                             its route to the pin
every port, shift mode      in, out 2,000 ps the top's shift budget
=========================== ======= ======== ==================================================

Every minimum delay is 0, the worst case for hold at both levels. The
delays count from the mean clock arrival at the slice's registers, and the
driver (BUFx4) and load (5 fF) are those of the top's limits. The slice
keeps 1,176 - 35 - 750 = 391 ps from a link pin to its input queue
registers, which take the link at the pins.
