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
