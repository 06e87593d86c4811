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

What limits the outline
-----------------------

The spine holds about 55,000 cells, three times the requirements' estimate
of 19,000, and they are wired to one point in the middle of the south edge.
Their own short horizontal wires fill M2 and M4 there, and no upper layer
over the slices can take those. Meeting 3.8:1 would need a top of about
half the cells, or ingress pins spread along the whole south edge so that
the ingress units and their compares spread with them. Both change the
plan, and neither was tried. The goals stay in signoff/pending for A0 and
B0 with these figures.
