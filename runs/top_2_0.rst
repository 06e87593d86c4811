Release 2.0 top at the locked outline
=====================================

This note records the first layouts of release 2.0's top (ea62cec, 46,636
cells and 12,960 flops after synthesis) at the locked outline, a die of
869.67 x 228.69 um with a spine of 107 rows (28.89 um) under the eight
slices, with the slice abstract built from the same commit. Each run placed
the top, built the tree and was judged by a global route from the tree
stage with congestion allowed and no repairs, as the trial in
runs/wires.rst was. Timing is at SS with 5% OCV and 35 ps of uncertainty,
scan flops and clock gates in. The goals are no overflow before detailed
routing and a placed WNS no worse than about -59 ps (5% of the period).

Set-up
------

The flow is the committed one with a new stage, 6_wires, between the flop
swap and the first placement of the top, and the changes below. The runs
used working copies of ea62cec; the final flow is commit f49615e, which
builds top20-12, and commit 6c98d18 adds the window table copies of top20-13.

- The spine is 107 rows. Each channel gets 732 rows of 167 sites, 0.5 um
  clear of both slices, with a tap at each end. A soft placement blockage
  over each channel keeps other cells out. Fences were tried first, but
  fences that hold only locked cells stopped the timed placement on an
  internal error once its repairs put a buffer into them.
- The select groups are found by tracing back from each slice's link pins.
  A cell that reaches only lk0_X and lk1_X of one bit X belongs to that
  bit's group; the select decode reaches many bits and is placed freely.
  Each slice has 190 groups, 6,336 cells in all. The groups are locked in
  a band of 8 rows at the top of the spine under their slice, spread along
  it in the order of their pins, link 0's cells above link 1's, so that a
  bus bit reaches both on one M7 track. The stretch above the line output
  pins (17.7 um) is left to the lines.
- A bus bit is the net at a launch register, or behind its one inverter,
  that reaches the groups of several slices. There are 760, 744 of them
  behind the ``bus_*`` registers and 16 behind the launch valid, beat and
  abort. A launch buffer (BUFx12f) drives the launch slice's group of the
  bit and the repeaters in the two channels beside it. Each channel holds
  one repeater a bit, which drives the next slice outward. The launch
  buffer is locked just below its group, so that the rise to M6 is also
  that slice's way down to its selects.
- The 165 line outputs of each slice meet at one OR4 a bit under the
  half's merge, in channel 1 or 5, and the lines of slices 0, 3, 4 and 7
  take a repeater in the channel they pass. Repeaters and OR stages are
  locked at their bit's own row, three bits a row, the lines above the
  buses, up to 68.6 um above the spine in channel 3 and 83.7 um in the
  others.
- The 8,060 nets behind launch buffers, repeaters and line outputs are
  held to M6 and M7 and kept from repair with their cells (13,406 cells
  kept). The spine's own nets are held below M7.

Runs
----

========= ==================================================================
Run       Change
========= ==================================================================
top20-1   the set-up above, BUFx8 repeaters, launch slices 3 and 4 (the two
          beside the middle channel), spine's M6 closed, spine nets M2-M5
top20-2   each egress merge's registers in a placement region 110 um wide
          under its channel; launch over the slice nearest each port's pins
          (2, 3, 4, 5); BUFx12f repeaters
top20-3   regions taken out again
top20-4   ingress and credit pins at the two ends of the middle third, 30 um
          a port
top20-5   the spine's M6 open to the spine's own nets (M2-M6)
top20-6   22 um a port, so ports 0 and 1 launch at slice 2 and ports 2 and 3
          at slice 5; each merge's window base copies locked as an array
          under its channel
top20-7   the write bus of the copies split between the merges (249 nets);
          the place stage no longer takes the slice clock pins early
top20-8   arrays and split taken out again
top20-9   top20-8 with 30 um a port (launch slices 2, 3, 4, 5);
          top20-9s2 the same with another seed for the first placement
top20-10  top20-8 with the spine's M6 closed, as the plan asks
top20-11  the OR stages' outputs on every layer
top20-12  the tree stage's loop variable mended (below); final run
========= ==================================================================

WNS in ps, overflow in tracks, wire in m. WNS placed is the place stage's
own figure. A star marks a tree stage that skipped the slice clock pin
buffers (see below), so its WNS after the tree does not compare.

========= ======== ========= ======== ======== ====== =========================
Run       WNS      WNS after WNS at   Overflow Wire   M2/M3/M4/M5/M6/M7 usage
          placed   tree      global                   (%)
                             route
========= ======== ========= ======== ======== ====== =========================
top20-1   -410.3   -421.9    -667.4   127,115  2.42   43 / 27 / 46 / 16 / 35 / 22
top20-2   -336.6   -245.8 *  -484.7   705,752  3.04   80 / 38 / 68 / 26 / 36 / 23
top20-3   -307.1   -330.9 *  -597.3   122,937  2.44   43 / 27 / 46 / 16 / 35 / 22
top20-4   -256.7   -283.9    -528.6   114,966  2.43   42 / 28 / 46 / 16 / 35 / 22
top20-5   -264.0   -278.3    -368.3   8,726    2.35   30 / 20 / 36 / 11 / 37 / 24
top20-6   -200.9   -10.8     -222.2   23,166   2.41   32 / 21 / 38 / 13 / 38 / 24
top20-7   +30.0    -13.0 *   -433.9   39,822   2.46   33 / 22 / 38 / 15 / 38 / 24
top20-8   +24.1    -16.1 *   -244.0   35,406   2.40   32 / 21 / 37 / 13 / 38 / 24
top20-9   -138.3   -129.3    -255.3   12,938   2.35   30 / 20 / 36 / 12 / 37 / 24
top20-9s2 -97.1    -141.3 *  -318.7   24,035   2.44   33 / 21 / 38 / 14 / 38 / 24
top20-10  -5.3     -25.0     -385.5   130,248  2.42   43 / 27 / 46 / 16 / 35 / 22
top20-11  -14.5    -43.2 *   -242.2   28,748   2.39   32 / 20 / 37 / 13 / 38 / 24
top20-12  -14.5    -53.4     -262.1   28,521   2.39   32 / 20 / 37 / 13 / 38 / 24
========= ======== ========= ======== ======== ====== =========================

M6 over the slices is the wire there against the slices' free M6 tracks
less the reserve. M7 across an edge counts the wires that cross from the
spine's gcell row over a slice's south edge, fewest and most of the eight
slices. The worst column is the spine's column of gcells with the most
horizontal wires; its capacity is 513 tracks on M2, 593 on M4 and 369 on
M6 where the spine's M6 is open.

========= ============= ========== ============ ===================== ======
Run       M6 over the   M7 across  Worst column M2 / M4 / M6 demand   Held
          slices        a slice    x (um), nets in the worst column   nets
          (mm, %)       edge                                          off
                                                                      (%)
========= ============= ========== ============ ===================== ======
top20-1   638, 32.1     861-1,053  380.8, 1,454 724 / 730 / 25        2.6
top20-2   647, 32.6     862-1,093  160.7, 3,999 2,795 / 1,113 / 94    2.1
top20-3   639, 32.1     860-1,055  404.7, 1,463 710 / 744 / 22        2.6
top20-4   639, 32.1     867-1,038  372.2, 1,379 697 / 689 / 18        2.6
top20-5   606, 30.5     812-1,018  299.3, 1,522 542 / 599 / 382       0.8
top20-6   610, 30.7     794-1,006  362.0, 1,551 560 / 610 / 388       0.8
top20-7   618, 31.1     803-1,026  347.7, 1,661 600 / 648 / 429       0.8
top20-8   615, 30.9     814-1,022  346.0, 1,646 640 / 631 / 397       0.7
top20-9   608, 30.6     799-1,031  299.8, 1,548 553 / 608 / 387       0.8
top20-9s2 615, 30.9     803-1,014  380.8, 1,534 543 / 606 / 388       0.8
top20-10  637, 32.1     858-1,036  344.3, 1,565 797 / 770 / 25        2.7
top20-11  613, 30.9     805-1,020  376.8, 1,566 582 / 608 / 389       0.8
top20-12  613, 30.8     800-1,014  376.8, 1,556 572 / 612 / 391       0.8
========= ============= ========== ============ ===================== ======

Causes and fixes
----------------

- top20-1 carried the trial over. The crossings already fit, 861 to 1,053
  M7 wires a slice against 1,106 to 1,111 free after the reserve, because
  each bus bit comes down once at its group and the launch rises share the
  descents of slices 3 and 4 (401 and 411 bus wires beside 427 and 409
  rises there, against up to 221 extra rises in wires-5). The overflow is
  the spine's own. Its middle columns ask for 1,454 tracks against 1,106.
  The worst placed path ran through the egress merge's address, whose
  window base copies were drawn half way to the other merge along their
  shared write bus (-410 ps). Timed without the second latency described
  below, the far slices' buses missed by 23 ps with BUFx8 repeaters, about
  110 ps a stage.
- top20-2 held each merge's registers in a region under its channel. The
  placer kept every other cell out of the regions, the ingress units were
  pushed towards the ends of the spine, and the overflow grew sixfold.
- top20-3 and top20-4 go at the spine's wires. Launching each port at the
  slice nearest its pins shortens the launch registers' wires in the
  spine, and with BUFx12f repeaters every link of top20-3 is above +70 ps
  after placement, timed without the second latency described below. The ports'
  198-bit nets, 20% of the load in the most crowded gcells of top20-3,
  crossed the window table to units that the middle had pushed aside, so
  the ingress pins moved to the ends of the middle third. Their share fell
  to 5% by top20-12, once the pins were packed closer to the ends
  (top20-6). A trial of the timed placement without register spreading
  gave the same placement, so it was dropped. The overflow fell only to
  114,966. In the middle 150 um the window table, the four ports' window
  match and the register block need about 1,400 tracks across a column,
  where M2 and M4 give 1,106.
- top20-5 let the spine's nets use M6 between the spine's straps. The
  overflow fell to 8,726. The long wires kept to the slices. M6 over them
  stayed at 30.5%, the crossings did not grow, and their wire in the spine
  rose from 19 to 101 mm, most of it bus spans outside the middle (5 of
  the 64 mm on M6 lie between x = 300 and 480 um).
- top20-6 locked each merge's window base copies under its channel. The
  egress address no longer failed, but the write logic of the copies then
  crossed the middle. Splitting that write bus between the merges
  (top20-7) left the write logic in the middle as well, so both were taken
  out again (top20-8).
- The placed WNS of top20-1 to top20-6 held a timing error of the place
  stage. The timer already takes each slice clock pin early by the view's
  clock tree path while the clocks are ideal (-218 ps at the capture pin),
  and the stage took the pins early by the view's insertion once more
  (-284 ps), so every link read 284 ps short, and repair worked on them
  instead of the top's own paths. Without the second latency the placement
  met timing (top20-7 and top20-8, +30.0 and +24.1 ps).
- top20-9 and top20-9s2 are one configuration placed from two seeds. Their
  overflow differs by 86% and their placed WNS by 41 ps, so differences of
  that size between single runs here say little. The spread between runs
  with the spine's M6 closed (114,966 to 130,248) and open (8,726 to
  39,822) is well beyond it.
- A check of the flow at the old spine of 260 rows left 36 tracks over,
  at the mouths of channels 1 and 5, where the OR outputs come down on M3
  and M5 beside the bus spans. On every layer (top20-11) 31 remained.
- The tree stage reused the name ``level`` as a loop index in its
  balancing of late clock gates, so in every run where a gate was over
  10 ps late the slice clock balance that follows did not run and the
  slice pins had no buffers (top20-2, 3, 7, 8, 9s2 and 11). top20-12
  renames the index. Its slice pins' latest registers now span 5.9 ps.

The final run
-------------

top20-12 places with a WNS of -14.5 ps (TNS -0.08 ns), -53.4 ps after the
tree (TNS -1.0 ns, hold +3.8 ps), both within 5% of the period. The global
route leaves 28,521 tracks over, 92% of those in the congestion report
in the spine between x = 300 and 480 um (runs/images/top20-12.png). The flow's
own global route stage, with its repairs, stops at its first route on such
a placement (33,893 tracks over for top20-8).

Crossings of the south edges, M7 wires by kind. A launch buffer's trunk
also feeds its slice's selects, so the launch column of slices 2 and 5
holds those slices' own bus entries for two ports.

======= ===== ====== ===== ===== ===== ===================
Slice   Bus   Launch Lines Other Total Free M7 tracks
                                       (after reserve)
======= ===== ====== ===== ===== ===== ===================
0       715   0      165   0     880   1,165 (1,106)
1       814   0      160   4     978
2       426   427    161   0     1,014
3       767   0      164   1     932   1,170 (1,111)
4       820   0      165   0     985
5       413   415    161   0     989
6       822   0      159   25    1,006
7       631   0      169   0     800
======= ===== ====== ===== ===== ===== ===================

Free tracks were counted over slices 0 and 3. Lines from the report::

  slice  M7: bus launch line clock other total (nets) | M3 M5
  2       426  427  161    0    0  1014 (911) | 5 3
  M7 tracks over slice 3: 1558, free of straps 1170, after the 5% reserve 1111
  WORST SPINE COLUMN x = 376.77 um: 1556 nets cross it (17 held to M6-M7)
    M2: 572 tracks demanded, capacity 513 (749 tracks)
    M4: 612 tracks demanded, capacity 593 (625 tracks)
    M6: 391 tracks demanded, capacity 369 (469 tracks)

The 1,556 nets across the worst column, by the registers on either side:

=============================================== =====
Nets                                            Count
=============================================== =====
window match in the ingress units               405
register block and APB decode                   333
egress merges (base copies, address, write bus) 211
window table to the ingress units               200
ports                                           114
bus launch wires and select decode              108
tracker, arbiter and others                     185
=============================================== =====

Worst setup slack after the tree by group (ps):

=============================== ======= ==========================================
Group                           Slack   Path
=============================== ======= ==========================================
tracker                         -55.1   ingress 3 port address to accepted_window
ingress units                   -52.9   ingress 3 port address to line_window
links into the slices (24 ends) -16.6   ingress 0 bus_mask[7] to slice 7
register block                  -4.4    window limit to response data
=============================== ======= ==========================================

The links after the tree, worst slack at each slice from west to east:
-12.2, +39.3, +120.0, +132.7, +197.4, +124.0, +39.5, -16.6 ps. The path
to slice 7 starts at a launch register clocked at 556 ps and takes 87 ps
to its output, 161 ps of spine wire with three repair buffers to its
launch buffer at slice 2, 34 ps in the launch buffer, 86 to 93 ps in each
of five repeaters, 154 ps in the two select levels and 29 ps to the pin.

What limits the outline
-----------------------

The long wires fit the slices' edges with room, at most 1,014 M7 wires a
slice against 1,106 free after the reserve (design review row R23), and
31% of the slices' M6. The
spine's own middle does not fit. There the register block's window table,
its decode and the window match of all four ports need about 1,400 to
1,670 tracks across a column. With the spine's M6 closed, as the plan
asks, M2 and M4 give 1,106 and the best run left 114,966 tracks over. With
the spine's M6 open between its straps the three layers give 1,475, and
the runs left 8,726 to 39,822. The goal of no overflow at this outline
therefore needs the spine's M6 for signals, against the plan's change 5,
and either about 10% fewer wires across the middle or a placement that
draws the window match into the register block more tightly than these
did. Placed timing is met.

What failed or went unchecked
-----------------------------

- No run reached zero overflow, so nothing was routed in detail and the
  repairs on global routes did not run. The WNS at global route is read
  from congested routes and means little.
- The final flow opens the spine's M6 to signals, where the plan's change 5
  keeps it for straps. Setting spine_layers to M2-M5 restores the closed
  spine (top20-10).
- Each figure comes from one placement; top20-9 and top20-9s2 show how far
  a seed moves them.
- The flow at 260 rows stops at the global route check with 31 tracks over
  at the mouths of channels 1 and 5, so make top does not run to the end
  at either height.
- B0 was taken through placement only (-174.4 ps placed) to see that the
  long-wire stage finds A0's cells by name.
- The stage stamps hash each stage's DEF, which carries neither the held
  layers nor the kept cells, so a change to those alone does not rerun the
  later stages; their stamps were removed by hand here.
- Repair buffers can still land in the channel rows, which carry soft
  blockages only; a few did in top20-2.
- Hold was read in the tree stage alone (+3.8 ps), and the 24 link ends
  that miss after the tree (slices 0 and 7) were not taken further.
- M3 and M5 wires across the edge of slice 3 (3 and 67) are the spine's
  overflow on the slice's closed layers.

Window table copies
-------------------

The worst column's nets are the window table's way to the four ports'
window match and the match itself (top20-12, 605 of 1,556). We therefore
gave each pair of ingress units its own copy of the window table (base,
limit and mask of the eight windows), loaded over the register write bus
that already loads the egress merges' base copies. Only the eight enables
still come from the register block, because the match must stop in the
cycle in which a window is disabled. A copy lags the register block by at
most four cycles, which is safe because a window's base, size and mask can
only be written while it is disabled and not busy, and its enable needs a
later APB access. An assertion checks that an enabled window's copy equals
the table. The testbench passes its twelve runs with the same figures, the
top's mutants are all killed (30 of 30, 19 of 20 in control logic with one
set aside), and the synthesis of the same route gives 48,602 cells and
14,891 flops (46,575 and 12,960 without the copies).

The flow's own global route stage, with its repairs, then ran on the new
netlist (top20-13). Its first route converged to 898 tracks over where
top20-8's had stopped at 33,893, and after the repairs and the full route
1,084 tracks remain, none in the middle of the spine
(runs/images/top20-13.png). The rest stand in columns at x = 190 to 196 um
and 622 to 633 um, under the east ends of slices 1 and 5, where the bus
spans, the launch trunks and the clock nets meet the merges' channels.

========= ======== ========= ============= ================= ==================
Run       WNS      WNS after First route,  Flow's route,      Change
          placed   tree      overflow      overflow, WNS
========= ======== ========= ============= ================= ==================
top20-13  -7.3     -13.0     898           1,084, -203.8     window table copies
top20-14  -7.5     +5.0      41,903        stopped           and the spine's M6
                                                             closed outside 300
                                                             to 580 um
top20-15  +3.7     -6.9      27,949        stopped           and the spine's M6
                                                             closed over 170 to
                                                             250 and 610 to 690
========= ======== ========= ============= ================= ==================

- top20-14 took over the fix that cleared the channel mouths at 185 rows
  (runs/top_2_0_heights.rst). With the copies the ports' busiest wiring
  now lies at the ends of the middle third and beyond, outside the open
  span, and the first route did not converge (runs/images/top20-14.png).
- top20-15 closed the spine's M6 only over the two hot columns of top20-13,
  to send the bus spans over the slices. The placement moved and the first
  route again did not converge. Both settings were taken back, and the
  spine's M6 stays open to the spine's nets along its length.
- The setup slack at global route is far below the placed figure: -326.2 ps
  after the first route and -203.8 ps after the repairs, against -13.0 ps
  after the tree. The height series saw the same on the links (-295.6 ps
  at 185 rows), so the long wires time much worse on their global routes
  than in the placed estimate. Not yet read path by path.
- Each figure is one placement, and top20-9 against top20-9s2 showed how
  far a seed moves them.

Spine heights
-------------

A series on top20-12's netlist, before the copies (runs/top_2_0_heights.rst),
found that the spine's middle clears between 170 and 185 rows and that 185
rows pass the flow's global route with 6 single tracks, an outline of
3.48:1 and 217,200 um2, better than release 1.1's 3.22:1 and 234,811 um2
but outside the goals. Its routing stage stopped at once, because none of
the eight slices' ``clk_core`` pins (M5) had an access point, and the cause
was not found.

Pictures
--------

runs/images/top20-<run>.png are the congestion maps (2 um bins, slices
outlined), runs/images/top20-<run>_layout.png (kept for top20-1, 5, 10 and
12) the placement between x = 300 and 460 um up to 64 um (channels 2 and 3,
the select bands and the middle of the spine), and
runs/images/top20-12_long.png the held nets' routes of the final run (M6
red, M7 blue).
