B0's top at the locked outline
==============================

B0's top (869.67 x 220.86 um, 29 rows off A0's north edge) did not close in
release 2.0 so far. It started from A0's stitched netlist, and its repairs
may size and buffer but rebuild no logic, so that the sign-off's frozen
check can hold it to A0's netlist. A0's repairs rebuild the window match's
AO and OA cones (829 at placement and 500 after the tree in top20-30), and
B0's could not. B0 missed setup by 146.2 ps after its global route and
left 10 single tracks over against the allowance of 6 (top20-31).

The mend
--------

The spine and the channels do not move between the revisions, since the
strip comes off the north edge and the slices keep their south edges. B0's
top therefore takes over A0's finished work where it can.

- flow/b0_netlist.tcl reads A0's finished top and takes out every cell that
  only the layout needs: fill and taps, the clock trees, the hold and repair
  buffers and the port buffers. The long wires' cells stay, since B0's wire
  stage finds them by name. It writes ``rebuilt.v`` and ``rebuilt.def``.
  The remove_buffers command leaves 6,227 repair buffers that drive the
  long wires' cells, which are held for the removal, and those stay in the
  netlist.
- B0's top reads ``rebuilt.v``, which holds A0's scan chains and A0's
  rebuilt cones, 60,942 cells against 68,554 in A0's stitched netlist.
- Each cell starts at its place in ``rebuilt.def``, in place of the first
  placement, and the placement stage only legalizes around the port
  buffers before its repairs. The wire stage places the long wires' cells
  as before.
- The sign-off's frozen check of B0's top starts from ``rebuilt.def``, so
  that only sizes and buffers may differ from it, and its equivalence check
  still compares the final netlist with A0's stitched one.

The first form kept B0's own first placement (``b0top-1``). The timing
after the tree then fell to -57.4 ps on the same window match paths,
because the cones stood where B0's placer put them, and the global route
left 27 tracks over near the ingress pins of units 2 and 3. With A0's
places and the timing-driven placer still run incrementally
(``b0top-2``), the tree stage met setup but the global route ended at
-49.7 ps with 10 tracks over. With A0's places legalized alone
(``b0top-3``) the global route met within 0.9 ps and left 5 single tracks.

Runs
----

Setup at SS and hold at FF in ps, after each stage's repairs, on the
layout of 61b9fc8 (``b0top-3``) or the working copies before it.

========= =================================== ====== ====== ================== ====================
Run       Change                              Placed Tree   Global route:      Routed: setup, hold,
                                                            setup, TNS,        router DRC
                                                            overflow
========= =================================== ====== ====== ================== ====================
top20-31  A0's stitched netlist               -81.9  -129.1 -146.2, -10.27 ns, stopped
                                                            10
b0top-1   A0's finished netlist, B0's placer  +43.9  -57.4  -53.2, -1.14 ns,   stopped
                                                            27
b0top-2   and A0's places, placer kept        +54.2  +15.3  -49.7, -0.19 ns,   not routed
                                                            10
b0top-3   and A0's places, legalized alone    +37.9  +28.4  -0.9, -0.001 ns,   +17.1, +10.1, 0
                                                            5
A0        top-a0-3's layout, for reference    +19.1  +14.3  -42.7, -0.88 ns,   +14.5, +10.3, 0
                                                            6
========= =================================== ====== ====== ================== ====================

Own checks on both revisions (``own-b0-1``, ``own-b0-2``, ``own-a0-2``)
-----------------------------------------------------------------------

B0's lines, from ``own-b0-2`` on 1e7b68e:

.. code-block:: text

   flat_timing: mre_top SS func worst slack 12.4 ps, total negative 0.0 ps   (setup)
   flat_timing: mre_top FF func worst slack 9.0 ps, total negative 0.0 ps    (hold)
   clock_tree: SS func, mre_top 64701 sinks, insertion 589.5 ps (...header_source[0]...), skew 111.0 ps (below clkbuf_0_port_buffer160/Y)
   clock_tree: FAIL mre_top skew 111.0 ps over 100 ps
   scan_shift: pass   (8 slice chains; 12 top chains, 0 of 64 bits wrong on each)
   pin_freeze: mre_top, 1333 frozen pins compared, 0 differ
   pin_freeze: mre_slice, 604 frozen pins compared, 0 differ

The equivalence runs of both levels, B0's final netlists against A0's,
ended ``EQUIVALENT (mode strict)``.

The first run of the scan shift check read chain 8 as open: B0's repair had
sized an inverter on it to CKINVDCx16, which the chain trace did not follow
(1e7b68e). With the trace mended, every chain shifts.

B0's block insertion (589.5 ps) meets its limit, and its skew misses it as
A0's does, on the same tree stage (runs/top_clock_2_0.rst). ``own-a0-2``
ran A0's own checks on the same tree with the figures of ``own-a0-1``: all
pass but the clock tree (insertion 635.8 ps, skew 128.6 ps).

B0's sign-off (``sb0-1``, ``top-b0-1``)
---------------------------------------

The B0 slice's whole run on 61b9fc8 (``--record``) gave the figures of
``s22-2`` again:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mre_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

Its drop is 1.66% on VDD and 1.50% on VSS, and setup and hold are +17.5 ps
and +12.5 ps. The B0 top's whole run (``--record``, with that slice report in
build/signoff/mre_slice-b0 and the pending row for its slack taken off)
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  frozen       3 of 3 items passed
   PASS  equiv        6 of 6 items passed
   PASS  slack        36 of 36 items passed
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
           note: the deck ran on 401 of the die's 2001 windows; --seed draws others
   PASS  levels       1 of 1 items passed
   PASS  goals        8 of 8 items passed
   SIGNOFF PASS mre_top-b0: 30 passed; not applicable: antenna, rebuilt, faults, record

Its figures: setup +13.8 ps, hold +8.2 ps, static drop 0.85% on VDD and
0.82% on VSS, power 327.2 mW on the workload, 48,264 logic cells by the
size check, die 869.67 x 220.86 um at 3.94:1 and 192,075 um2, DRC on 401
of 2,001 windows with no judged marker, and LVS, routing and levels
passing. The frozen check found no change of ports, logic or pins against
``rebuilt.def`` (17,132 cells added and 4,724 resized by B0's layout), and
the equivalence check proved the final netlist equal to A0's stitched one.
runs/signoff.csv holds the figures.

A0 on the same tree (``sa0-1``, ``top-a0-4``)
----------------------------------------------

Both A0 levels were judged again on 15803ff, whose A0 layouts are those of
9e94807 and whose bench is that of 9397856, with ``--record``. The slice
ended in SIGNOFF PASS with 28 checks and the top in SIGNOFF PASS with 29,
both with the figures of ``gds-1`` and ``top-a0-3`` (runs/signoff.csv did
not change). The top's mutation check caught 30 of 30 mutants and 20 of 20
control mutants, and its coverage was 100% of lines and branches:

.. code-block:: text

   PASS  mutants      2 of 2 items passed
           note: control: set aside by rule, without proof, and redrawn: 98. Each changes only a RAM's idle pins, unused reads or order of words, or scan mode
   PASS  ir           2 of 2 items passed
   SIGNOFF PASS mre_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record
   SIGNOFF PASS mre_slice-a0: 28 passed; not applicable: frozen, antenna, rebuilt, levels, faults, record

What failed or went unchecked
-----------------------------

- The block's clock skew misses its limit in B0 (111.0 ps against 100 ps),
  as it does in A0. It is on the pending list.
- The DRC deck ran on its default sample of windows only; no other seed was
  drawn.
- ``make signoff`` was not run end to end. Its parts were run one by one on
  the same build: both revisions built, the hand-off views gathered
  (``make handoff`` for A0 and B0), the B0 sign-offs above and the own
  checks of both revisions.
