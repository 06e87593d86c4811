Release 2.0 rework
==================

Release 1.1 leaves the top's outline at 3.22:1 and 234,811 um2 against at
least 3.8:1 and at most 199,100 um2 (runs/top_outline.rst). The top holds
55,207 cells, among them the merges' line for each slice (8 x 546 flops),
the link registers under each slice (16 x about 190) and the bases' copies
at the merges, and every long wire runs in the spine. Release 2.0 removes
that storage and moves the long wires onto M6 over the slices (doc/plan.rst,
Release 2.0). This note records the counts that chose the form of change 2,
before the RTL changed. The trial of the long wires on release 1.1's
netlist is in runs/wires.rst.

Wires from the plan
-------------------

We counted the long wires of each form of change 2 from the port widths,
before any RTL changed. A broadcast bus of release 1.1 is 190 wires (valid,
data 128, beat 2, abort, source 4, txid 4, window 3, set 5, tag 26, mask 16).
With the valids decoded for each slice and the mask left at the slices, a
bus is 181 wires. A slice's line output is 165 wires (valid, data 128,
beat 2, set 5, tag 26, window 3) and a link into a slice 192 (the bus, less
the valid of other slices, plus the port).

The worst column of the spine lies beside the central units (ingress, window
table, tracker, register block), where everything that joins them to one
half crosses. Only the spine's own wires count there, since the buses run on
M6 over the slices.

========================================== ============= =============
Wires across the column east of the centre Four buses    Selects in
                                           to each slice the top
========================================== ============= =============
status of four slices (15 out, credit in)  64            64
sweep request, window, done and count      40            40
queue credits                              16            8
link selects (valid 2, port 4 a slice)     0             24
base write bus to the east merge           37            37
merge window-busy flags                    8             8
total                                      165           181
broadcast buses on M6 over the slices      724           760
========================================== ============= =============

Release 1.1 has 1,910 nets across its worst column, all in the spine. The
counts above leave out the nets of cells on either side of the column, which
the placement decides and the global route of the new top will give.

A slice's south edge is crossed on M7 only by wires that come down from M6
over the slice to its pins. M7 has 1,557 tracks over a slice's 99.684 um,
and its straps (0.544 um at a 5.4 um pitch) leave about 1,130.

- Four buses to each slice: 4 x 181 = 724 branches down to the slice's
  pins, and 165 more if the line outputs climb over the slice to the OR
  stage, so 724 to 889 (64 to 79% of the free tracks). A repeater on every
  wire at every second slice would add about 720 (finding 23 of the plan's
  review), so repeaters must sit in the channels.
- Link selects in the top: the buses come down in the channels between the
  slices to the selects in the channel rows, and the selects drive 2 x 192
  wires to the slice's pins through the spine. Nothing crosses the slice's
  edge if the selects sit in the channels; 384 crossings if they sit in the
  spine under the slice and the buses come down over it.

The slice decides the form. With four buses, each slice needs either four
one-line queues (about 2,200 flops) or two 4:1 selects in front of its two
queues (about 380 select cells), and the slice has about 180 cells of room
in its outline at 50.5%. We therefore keep the two link selects in the
top, without registers, and the slice keeps its lk0\_ and lk1\_ ports. The
member-mask copy of change 3 needs 128 flops and a window write port in the
slice, which the request and grant logic leaves no room for, so the masks
stay on the links in this step.

The trial in runs/wires.rst changes the second count. With a slice's two
selects 60 um apart, 30 to 51% of the bus bits came down twice (wires-2),
so the selects of one slice must share one entry a bit. A slice's edge
then takes about 700 bus entries, its 165 line outputs and up to about 220
launch trunks rising from the ingress units, about 1,085 against the 1,110
free M7 tracks left after the reserve. The top's floorplan must therefore
let a slice's entries share the rising trunks, or bring the rises up in the
channels.

The RTL
-------

Changes 1 and 2 of the plan are in both levels, and change 4 was tried.

- The slice's ``so_credit`` gave way to ``so_req`` (out) and ``so_grant``
  (in). The output queue pulses ``so_req`` once for each reserved line, in
  the cycle after the reservation, and counts the grants that it has not
  used (0 to 2). Every line output register is loaded with 0 in each cycle
  without a beat, and the bypass from the rounding stage is gone, because
  the grant comes no earlier than the third cycle after the request, when
  beat 0 is written. Assertions check both.
- Each egress merge keeps a request count for each slice (0 to 2) and a
  round-robin grant register, and grants at least four cycles apart. A
  merge register takes the half's OR bus into a skid of two line slots
  (eight beats), and a beat that finds the egress register free goes there
  straight from the merge register. The slot derivation is in doc/plan.rst
  (Pipeline). The bases' copies and their write bus stay.
- The link selects keep their 4:1 multiplexers and lose their registers.
  The slice's queue now takes a line and returns its credit a cycle sooner,
  which moved the ports' lookahead and cost 1.5% of the sustained workload
  (53.62 GB/s, against 54.0). A second credit register in the arbiter puts
  every grant back in its release 1.1 cycle.
- ``core_ready`` rises from a fixed count after reset (design review row
  W1).

Testbench figures, from the sign-off's bench check on the new RTL:

=================== ============= ============== ======= ========= ==========
RTL                 Runs passed   Ingress GB/s   Latency Lockstep  Two-member
                                                 cycles  GB/s      GB/s
=================== ============= ============== ======= ========= ==========
release 1.1         12 of 12      54.41          15      47.85     54.36
release 2.0         12 of 12      54.41          15      47.85     54.32
one-line trial      11 of 12      54.42          15      54.42     54.42
=================== ============= ============== ======= ========= ==========

The one-line trial failed the ``slice`` run on its watchdog (design review
row R25), and two fixes of its arbitration passed that run but cut lockstep
to 39.53 and 39.57 GB/s, under the 46.89 floor. The buffers keep two lines.
The trial would have had 10,684 flops in the top.

The top's mutation and coverage checks pass: 30 of 30 mutants killed, 20 of
20 in control logic, with one set aside by the sign-off's rule in old ingress
logic; every mutant drawn in the new logic was killed. Coverage is 100% of
lines and 427 of 428 branches. The branch left is the sweep's wait for an
output queue line in the slice's lookup, which no run of the testbench needs.

First synthesis
---------------

The sign-off's size check on the first synthesis of the new RTL:

============ ====================== ======================
Level        Release 1.1            Release 2.0
============ ====================== ======================
mre_slice    19,751 cells, 6,183    19,400 cells, 6,185
             flops                  flops
mre_top      55,207 cells, 17,849   46,659 cells, 12,960
             flops                  flops
============ ====================== ======================

The slice's outline is fixed at release 1.1's, and its floorplan reads 49.9%
on the scan netlist (50.0% in release 1.1). The top has 7,565 um2 of cells
and 944 um2 of scan growth, 34% of the rows of a 107-row spine before
repair.

The plan gave the top 10,000 to 12,000 flops and 30,000 to 37,000 cells, so
we traced the netlist before any layout. scripts/netlist_units.py gives
each logic cell to the unit of the first registers or block pins in its
fan-out:

===================== ====== ============
Unit                  Flops  Logic cells
===================== ====== ============
ingress units         6,512  13,744
slice pins            0      6,411
egress merges         3,934  5,257
register block        1,386  3,889
tracker               957    2,642
block outputs         0      1,238
arbiter, APB slave    228    544
===================== ====== ============

The cells that feed the slices' pins are almost all the 16 links' 4:1
selects, which hold no flop, and the ingress units' window match, hash and
buffer read take 2.1 logic cells a flop, so the top has 2.6 logic cells a
flop against the plan's two. The flops are 960 over because the buffers
keep two lines and the skids hold eight beats. doc/plan.rst (Size) gives
the new planned size.

The slice
---------

The new slice went through the whole flow at release 1.1's outline, and a
whole sign-off run (s20-1) passed 27 checks, among them the testbench,
coverage, mutants, gate-level simulation, slack at every corner and IR drop,
with setup +34.1 ps and hold +11.9 ps. It failed two:

- ``drc``: one V0.M1.AUX.3 marker at (45.12, 9.31) um, where a router jog on
  M1 met the V0 of an XOR2 pin, the fault that route-9 found twice in the
  top. The slice's detailed routing now starts on M2 as the top's does.
- ``record``: runs/signoff.csv still holds release 1.1's slice (cell area
  4,268.8 um2, setup +59.9 ps). It is renewed with the release run.

Lines from the report of s20-1::

  FAIL  drc          3 of 4 items passed, 951 s
          fail rule/V0.M1.AUX.3: 1 of 'V0 must exactly be the same width as M1 along the direction perpendicular to the M1 length' at (45.12, 9.31) in mre_slice; stock blocks have none
  FAIL  record       17 of 19 items passed, 0 s
          fail cell_area_um2: 4163.7, recorded as 4268.8 (within 85.4)
          fail setup_slack_ns: 0.034081, recorded as 0.059935 (within 0.0235)
  SIGNOFF FAIL mre_slice-a0 (not signed off): 27 passed; failed: drc, record

And of s20-2::

  PASS  routing      6 of 6 items passed, 177 s
  PASS  electrical   13 of 13 items passed, 245 s
  PASS  slack        36 of 36 items passed, 246 s
  PASS  drc          3 of 3 items passed, 510 s
  figures: wire_length_um=1.9459e+05 period_ns=1.176 setup_slack_ns=0.032674 hold_slack_ns=0.010923

Routed again from M2, the slice has no router violation, and the sign-off's
DRC passed on three draws of 40 of its 200 windows (default, seeds 2 and 3),
with slack, routing and electrical checks (s20-2): setup +32.7 ps, hold
+10.9 ps. The own utilization check reads 50.20% on the scan netlist
(50.29% in release 1.1).

================== ============= ============= =============
Slice              Release 1.1   s20-1         s20-2
================== ============= ============= =============
setup, SS          +59.9 ps      +34.1 ps      +32.7 ps
hold               +10.9 ps      +11.9 ps      +10.9 ps
DRC markers        0             1             0 (3 draws)
utilization        50.29%        \-            50.20%
================== ============= ============= =============

Window table copies
-------------------

The first layouts at the locked outline (runs/top_2_0.rst) left the
spine's middle short of tracks where the window table runs to the four
ports' window match. Each pair of ingress units now matches against its
own copy of the table, loaded over the register write bus, which gained a
field select (base, limit, mask). The testbench passes its twelve runs with
the same figures, the top's mutants are all killed (30 of 30; 19 of 20 in
control logic, one set aside), and one mutant of the register block's
existing base write mask survives in the control draw (``mre_regs.sv``
line 181, a bit of another window's base in the register block, which no
longer reaches the match). Synthesized the same way, the top has 48,602
cells and 14,891 flops against 46,575 and 12,960 before. The sign-off's
size check on commit 6c98d18 counts 48,585 cells, buffers and ties aside
(synth-3), and its testbench check gives the same figures as before
(bench-tc)::

  PASS  design       14 of 14 items passed, 26 s
  PASS  bench        16 of 16 items passed, 94 s
  figures: bench_ingress_gbps=54.41 bench_lockstep_gbps=47.85 bench_two_member_gbps=54.32 bench_one_per_port_gbps=54.42 bench_latency_cycles=15
