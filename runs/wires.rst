Long wires over the slices
==========================

Release 2.0 takes the top's long wires out of the spine. The broadcast
buses and the egress lines run on M6 over the slices' south band, their
repeaters stand in rows of the channels between the slices, the spine's M6
holds its supply straps and no signals, and a wire crosses a slice's south
edge only on M7. Before any RTL change we tried this on release 1.1's top
netlist (55,215 cells, as out-0 to out-5 placed) at the locked outline, a
die of 869.67 x 228.69 um with a spine of 107 rows (28.89 um). The trial
asks whether the router takes the long wires over the slices, and how many
wires then cross a slice's south edge.

How it was run
--------------

The trial flow was a working copy of commit 9c94c52 and is not committed.
Each run placed the top, built the tree and routed globally from the tree
stage with congestion allowed and without the repairs of the routing stage,
as out-0 to out-5 were judged. Every run had the following changes.

- The spine is 107 rows. The west pins stay between 2 and 27.97 um, below
  the halo of slice 0.
- Each channel gets 732 rows of 167 sites (9.02 um), 0.5 um clear of both
  slices, with a tap at each end, and a fence that holds the repeaters
  alone.
- Global routing finds no M6 capacity over the spine (y below 29.97 um), in
  the placement stage as in the global route. Vias through M6 stay open.
- A new stage after the scan swap builds the long wires. Each of the 744
  bus bits (the inverted outputs of the ``bus_*`` launch registers) gets a
  repeater in each channel, which drives the bus across the next slice
  outward and that slice's link selects on the way, and two in channel 3,
  for slices 3 and 4. The line outputs of slices 0, 3, 4 and 7 take a
  repeater in the channel they pass on the way to their merge under channel
  1 or 5. That makes 5,952 bus repeaters and 660 line repeaters.
- The nets of every repeater and every ``so_*`` output, 8,676 nets, are held
  to M6 and M7 by a per-net layer range. The other layers are as committed
  (signals M2 to M7, clocks M4 to M7, 20% kept on M2 and M3, 5% above).
- Each slice's link registers and selects are fenced in a band at the top
  of the spine under that slice. Release 1.1 puts them there by plan, and
  the placer otherwise pulls them to the middle (out-4).

The slice's abstract, as the abstract stage writes it, closes M1 to M5 over
the whole outline (0 0 99.684 197.64) and nothing above. M6 holds only the
supply pins, 35 VDD and 35 VSS straps of 0.288 um at a 5.4 um pitch from
x = 1.08 to 98.6 um, and every signal pin is on M3 or M5 at the south edge.
The top therefore reaches a slice only from the spine, and may cross it on
M6 between the straps and on M7. The abstract stage also stops if the slice
has a signal wire or pin on M6.

A slice's 99.684 um hold 1,557 or 1,558 M7 tracks at the 0.064 um pitch.
The top's M7 strap pairs (2 x 0.544 um every 5.4 um), with the 0.072 um
spacing of wide wires, block 380 to 402 of them, which leaves 1,156 to
1,178 free, and 1,098 to 1,119 after the 5% that global routing keeps in
hand. The plan's figure of about 1,130 lies between the two.

Runs
----

======= ===================================================================
Run     Change
======= ===================================================================
wires-1 the set-up above, BUFx4 repeaters placed by the placer in their
        fences
wires-2 every bus bit at its own height in all channels, three bits a row,
        with the repeaters locked there, the long nets kept from repair and
        a launch buffer beside every bus driver
wires-3 link fences only for cells whose loads are all that slice's link
        logic, and one entry buffer a bit and slice in the top rows of the
        link band, standing for the bus pin of release 2.0
wires-4 the spine's own signal nets held to M2 to M5
wires-5 BUFx8 channel repeaters, BUFx12f launch buffers
======= ===================================================================

WNS is at SS in ps, overflow in tracks, wire in mm. Usage is the share of
each layer's global route capacity taken over the die. M6 over the slices
is the wire there against its free tracks (2,624 a slice, less the
reserve). Off layers is the share of the held nets' wire that ran on M2 to
M5.

======= ======= ======= ======= =========================== ======= =========== ====== ====
Run     WNS     WNS at  Over-   M2/M3/M4/M5/M6/M7 usage     M6 over M7 wires    Off    Wire
        placed  global  flow    (%)                         slices  across a    layers
                route                                       (mm, %) slice edge  (%)
======= ======= ======= ======= =========================== ======= =========== ====== ====
wires-1 -240.1  -741.5  607,024 75 / 51 / 71 / 34 / 35 / 32 603, 30 657-1,201   27     3.64
wires-2 -1052.6 -677.5  318,570 60 / 39 / 60 / 23 / 33 / 30 562, 28 811-1,282   18     3.06
wires-3 -320.0  -696.8  784,190 83 / 49 / 78 / 34 / 44 / 31 707, 36 1,073-1,321 8.1    3.86
wires-4 -534.0  -789.2  719,531 89 / 48 / 83 / 29 / 39 / 31 695, 35 1,000-1,176 5.0    3.66
wires-5 -414.0  -1133.8 392,836 70 / 43 / 68 / 28 / 39 / 34 689, 35 916-1,164   6.3    3.47
======= ======= ======= ======= =========================== ======= =========== ====== ====

- wires-1 put 603 mm of M6 over the slices, but 27% of the long wires' wire
  ran off M6 and M7, most of it on M4 and M2 in the spine. The placer packed
  the repeaters into the lowest 18 to 46 um of each channel, 1,488 of them
  in channel 3, where their nets had to leave a 9 um channel sideways on
  M6 at the same few heights. The tightest gcells, at 570% of what detailed
  routing can fill, were at the east side of channel 3, 22 um above the
  spine (runs/images/wires-1.png). The repairs of the placement and
  tree stages also buffered the held nets. They put 16,823 buffers into the
  design, 675 to 1,351 of them in the rows of channels 1 to 5 in spite of
  the fences, and about 7,500 nets behind them took the M6 and M7 range
  over from the spine (runs/images/wires-1_long.png).
- wires-2 gives each bus bit a row of its own height in every channel (bit
  b in row b/3 above the spine, six repeaters a row in channel 3), with the
  lines' repeaters above the buses, up to 82 um, all locked. The held nets
  and their repeaters are kept from repair, so the repeaters are sized for
  them, and a launch buffer beside every bus driver takes the trunk, so that
  the driver's own loads keep the spine's layers. The channels then held
  repeaters alone and the buses ran over the slices. But each slice's two
  link selects read all four buses and sit under their own pins, 60 um
  apart, so on slices 1 to 6 between 224 and 382 bits came down twice.
  Placement ended at -1052.6 ps, because the link fence taken from the
  selects' fan-in also took cells that feed the arbiter, and the arbiter's
  select and free loop crossed the spine to the far slices and back.
- wires-3 fences a cell only where all its loads are that slice's link
  logic, 13 cells a slice fewer. Each bit now enters a slice once, at an
  entry buffer that feeds both selects. The 744 entries of a slice are
  locked in the top four rows of its link band, spread along it as its bus
  pins would be. Almost every bit crossed once, but the spine's own nets
  now climbed over the slices, 51 to 505 of them across a slice's edge, and
  the entries' wires to the two selects added to the spine.
- wires-4 holds the spine's own signal nets to M2 to M5 and leaves the
  clock nets on their own layers, so that the edge's M7 tracks and the
  slices' M6 are left to the long wires. The spine's nets across an edge
  fell to at most 41, all clock nets. The bus to the far slices missed by
  171 ps after placement, about 150 ps a BUFx4 stage.
- wires-5 takes BUFx8 in the channels and BUFx12f at the launch. The worst
  bus path after placement is -24.1 ps, and the window match path of
  release 1.1 sets the WNS, as in out-0. The total overflow fell to half of
  wires-4's with the sizes alone changed, so these overflow figures move a
  good deal from one placement to the next.

Crossings of a slice's south edge
---------------------------------

Wires on M7 that cross from the spine's gcell row over the edge into the
slice, in wires-5. Bus entries are the nets from the channel repeaters to
the entry buffers, launch rises the trunks from the launch buffers to
channel 3, lines the slice's own outputs going up, the lines coming down
into a merge and the lines behind a channel repeater. Other wires are
clock nets.

======= ======= ====== ===== ===== ===== ================
Slice   Bus     Launch Lines Other Total Free M7 tracks
        entries rises                    (after reserve)
======= ======= ====== ===== ===== ===== ================
0       747     0      288   0     1,035 1,164 (1,105)
1       696     88     354   2     1,140 1,159 (1,101)
2       759     140    172   25    1,096 1,178 (1,119)
3       766     193    138   37    1,134 1,166 (1,107)
4       787     221    143   10    1,161 1,157 (1,099)
5       778     175    195   7     1,155 1,177 (1,118)
6       744     19     401   0     1,164 1,170 (1,111)
7       643     0      271   2     916   1,156 (1,098)
======= ======= ====== ===== ===== ===== ================

Between 638 and 726 bus nets cross a slice's edge exactly once. The rest of
the bus entries are a few nets that came down two or more times, and the
bits that are missing came down a channel instead. Lines from the report::

  slice 4: M7 1161, nets on M7 1054
  M6 wire over the slices 688873 um, in the channels 71998 um, in the spine 30906 um
  HELD NETS (8676): on M6-M7 channel 109525 um, slice 1261747 um, spine 100671 um

The long wires fill M6 up to 79 to 101 um above the south edge, and across
the middle of a slice up to 1,110 of them run on M6 (slice 4), of 2,624
free tracks (runs/images/wires-5_long.png, M6 red, M7 blue). The
layout picture (runs/images/wires-5_layout.png) shows channel 3 with
its rows of repeaters up to 67 um and the entry rows at the top of the link
bands.

The worst column of the spine
-----------------------------

In wires-5 the worst column of gcells is at x = 373.4 um, under the middle
of slice 3. The global route takes 1,717 nets across it, 45 of them long
wires, and 310 of the others are the entry buffers' wires to the two link
selects, which release 2.0 does not have. By their placed pins 2,583 nets
span the column, 873 of them long wires that the router takes over the
slices. Capacity is the tracks across the spine's height, less one M2 track
a row for the rails and the reserve. The vertical layers give the share of
the column's own tracks in use.

===== ================= ==============
Layer Tracks demanded   Capacity
===== ================= ==============
M2    849               513 (749)
M3    7.8 of 15 in use
M4    824               593 (625)
M5    1.3 of 11 in use
M6    61                0 (closed)
M7    2.9 of 8 in use
===== ================= ==============

The congestion maps (runs/images/wires-1.png to wires-5.png)
show the spine overflowing under the middle slices in every run, as release
1.1's 55,000 cells must at 107 rows. In wires-1 the repeaters' heaps at the
channel mouths overflow as well, and from wires-2 on a thin band over the
first 20 um of the slices, where the M7 wires come down.

What the trial shows for the plan
---------------------------------

- The router takes the buses over the slices with the spine's M6 closed,
  but only when it is led. The long nets need their layer range, their
  repeaters must stand at the bits' own heights in the channel rows, not
  where the placer puts them, and the nets must be kept from the repairs,
  whose buffers the fences do not keep out. In wires-5, 94% of the long
  wires' length is on M6 and M7, 1,262 mm of it over the slices.
- M6 over the slices is used at 35% over their whole height, in a band up
  to about 100 um above the south edge.
- A slice's south edge takes 916 to 1,164 M7 wires against 1,156 to 1,178
  free tracks (1,098 to 1,119 after the reserve). Five slices are over the
  reserve, and slice 4 is over its free tracks. The buses take one crossing
  a bit, as release 2.0's pins would. The rest are launch trunks rising
  from the ingress units (up to 221 over one slice), line outputs (138 to
  401) and clock nets (up to 37).
- The plan's count of 700 bus wires and 165 line outputs leaves out the
  launch rises. A middle slice of release 2.0 would take about 700 bus
  entries, 165 line outputs and up to about 220 rises, about 1,085, and the
  slices beside a merge 165 more if the ORed line comes down across their
  edges. That is at or above the 1,110 tracks left after the reserve, so
  the edge's M7 tracks limit the plan. The rises would have to come up
  inside the channels or share a wire with a slice's own entries, which was
  not tried.
- With the link selects in the top, the crossings do not fall to 350. Every
  bus bit still has to come down to the selects, and with a slice's two
  selects apart, 30 to 51% of the bits came down twice (wires-2, 811 to
  1,282 across an edge). One entry a bit avoids that, but its wires to the
  two selects then run in the spine.
- The spine's own nets must be kept off M6 and M7, or they take the edge's
  tracks when the spine is full (up to 505 a slice in wires-3).

What failed or went unchecked
-----------------------------

- Each run is one placement, and the total overflow moved by half between
  wires-4 and wires-5. The crossing counts moved less (1,000 to 1,176 and
  916 to 1,164).
- Nothing was routed in detail, and the routing stage's repairs did not
  run. The spine's M6 is closed for global routing alone, and 31 mm of the
  long wires' M6 stays in the spine, at the pins of the launch and entry
  buffers, while 61 tracks of M6 cross the worst column. A routing
  obstruction there would also stop the vias through M6.
- M3 and M5 wires across the edge (up to 153 a slice in wires-5) are the
  full spine's overflow onto the slices' closed layers, which the detailed
  router could not draw.
- The WNS at global route means little with this overflow, and hold was
  not looked at. The bus path was timed after placement only.
- The entry buffers stand in for release 2.0's bus pins and 1.1's four
  lines a merge for its ORed lines. Neither was tried on a release 2.0
  netlist.
- The column's capacity leaves out the M4 tracks that the vias of the M5
  straps take.
