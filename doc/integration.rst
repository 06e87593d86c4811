Integration of mre_top
======================

``mre_top`` is placed on the chip as one hard block. It holds eight hardened
slices (``u_slice0`` to ``u_slice7``) in a row along its north edge and the
spine of top-level logic below them. Every signal pin is on the south or
west edge, and the supply pins are the block's M7 straps. This note gives
what chip integration needs to place, connect, time and test the block, for
revisions A0 and B0. The interface itself is in doc/interface.rst, the
sizes and the clock tree in doc/floorplan.rst.

The figures below are release 1.1's (commit b429b80), the last block handed
off. Main's release 2.0 changes both levels and the outline (869.67 x
228.69 um in A0, 869.67 x 220.86 um in B0). ``make handoff`` gathers its
views in the same way, and README.md gives its figures and what is open.

Hand-off views
--------------

``make handoff REV=a0`` (or ``REV=b0``) gathers the views of both levels
from the finished build into ``build/handoff/<rev>/mre_top`` and
``build/handoff/<rev>/mre_slice``. It starts no flow step. The layout, the
LEF, the Liberty views and the GDS must have been written by ``make slice
top``, and a view older than its layout stops the target.
``slice-handoff-views`` and ``top-handoff-views`` gather one level each.
``make ci`` writes the slice's views from placement under the same names,
so after it they must be deleted and written again before a hand-off.

================================= ============================================= =====================================
File                              Contents                                      Corner
================================= ============================================= =====================================
``mre_top.odb``                   the router's database of the finished layout  none
``mre_top.def``                   the finished layout, for tools that can't     none
                                  read the router's database
``mre_top.gds``                   the merged layout with the slices             none
``mre_top.lef``                   abstract, M1 to M7 closed over the outline    none
``mre_top.v``                     final netlist, slices as ``mre_slice``        none
``mre_top_SS.lib``                timing model                                  cells at SS (0.63 V, 100 C)
``mre_top_TT.lib``                timing model                                  cells at TT (0.70 V, 25 C)
``mre_top_FF.lib``                timing model                                  cells at FF (0.77 V, 0 C)
``mre_top_SS.spef`` and TT, FF    parasitics, one extraction under three names  none, see Estimates
``mre_top_func.sdc``              constraints in func mode                      none
``mre_top_shift.sdc``             constraints in shift mode                     none
``mre_top_pins.csv``              pin, direction, layer, shape corners in um,   none
                                  edge
================================= ============================================= =====================================

The slice's folder holds the same files under ``mre_slice`` and its clock
insertion at each corner (``mre_slice_SS.insertion`` and TT, FF). The block's
views already contain the slices, so the slice's views are needed only for
a hierarchical check or a GDS merge of the slices on their own. The slice's
abstract closes M1 to M5 over its outline and leaves M6 open between its
supply straps, because the slice routes no signal on M6 and the top runs
wires there.

Each Liberty view is written in a session of its own from the finished
layout, its SPEF and the level's constraints without the driving cells. In
the top's views every slice is timed from the slice's view of the same
corner. The views are written in func mode with scan_en and test_mode left
free, so they hold the scan arcs beside the functional ones. Every view
carries the library attribute ``sram_corner : "typical"`` and a comment,
because the SRAMs inside are timed at typical at every corner.

The SDC of each mode is the timer's own output from a session that reads
the finished layout and its SPEF and then the level's constraint file in
that mode. It holds the values of the mode and the register each port
budget counts from, so it reads in any timer without the sign-off
procedures that the constraint files call. The flow's own ``final.sdc`` is
not handed off, because the top's flow mode leaves test_mode free.

The 64 SRAM macros (``fakeram_256x128`` and ``fakeram_32x46``) have no GDS
in the kit, so they are empty cells in both GDS files and must be filled
with the chip's SRAM layouts.

Outline and pins
----------------

The block is 869.67 x 270.00 um in A0 and 869.67 x 262.17 um in B0. The LEF
closes M1 to M7 over the whole outline, so the chip routes over the block
on M8 and M9 only, and reaches the signal pins from outside the outline.
The north and east edges carry no pin.

Every signal pin is a single shape touching the die edge, 0.024 x 0.084 um
on M5 at the south edge and 0.084 x 0.024 um on M4 at the west edge. The
extents below are from the A0 pin file. ``N`` is 0 to 3 for ingress and
credit ports and 0 or 1 for egress.

=================================== ===== ====== ===== =========================
Pins                                Count Edge   Layer Extent (um)
=================================== ===== ====== ===== =========================
eg0_*                               193   south  M5    x 193.01 to 211.46
ig0_*                               198   south  M5    x 330.29 to 349.22
cr0_*                               11    south  M5    x 357.84 to 358.82
ig1_*                               198   south  M5    x 402.77 to 421.70
cr1_*                               11    south  M5    x 421.78 to 422.76
clk_core                            1     south  M5    x 434.83 to 434.86
rst_core_n                          1     south  M5    x 436.80 to 436.82
ig2_*                               198   south  M5    x 458.06 to 477.00
cr2_*                               11    south  M5    x 497.71 to 498.70
ig3_*                               198   south  M5    x 510.86 to 529.80
cr3_*                               11    south  M5    x 570.19 to 571.18
eg1_*                               193   south  M5    x 650.83 to 669.29
apb_*                               81    west   M4    y 19.54 to 27.24
clk_apb, rst_apb_n, scan_en,        4     west   M4    y 36.34 to 36.65
test_mode
scan_in[11:0]                       12    west   M4    y 36.72 to 37.80
scan_out[11:0]                      12    west   M4    y 37.87 to 38.95
VDD                                 81    over   M7    x 3.45 to 867.99
VSS                                 82    over   M7    x 2.81 to 867.35
=================================== ===== ====== ===== =========================

That is 1,333 signal pins, 1,224 on the south edge and 109 on the west.
B0 places its pins from A0's placement, so both revisions have the same
pins in name, layer and shape.

Power
-----

The supply pins are the top's M7 straps, 0.544 um wide, at a pitch of
5.4 um for each net, with VDD 0.64 um east of VSS. They run the height of
the block (y 1.071 to 268.929 um in A0) and cross every slice, where they
join the slice's M6 straps. The chip connects to them from M8.

The static drop limit is 3% of a rail, split 2.0% in the slice and 1.0% at
the top. Both are measured from the block's supply pins, so the chip's own
drop down to the straps adds to them. The slice reads 1.66%. The top reads
0.53% with every slice at its own run's power (route-10 and b0-1). On the
workload test at SS the block draws 323.8 mW in A0 and 323.6 mW in B0,
about 37.5 mW in each slice and the rest in the spine.

Clocks
------

The two clocks are asynchronous. They cross only inside the block, through
the register handshake and the reset synchronizers.

=========== ========== =============== ============ ==================== =====================================
Clock       Pin        Func            Shift        Uncertainty          Reaches
=========== ========== =============== ============ ==================== =====================================
clk_core    south, M5  1.176 ns        10 ns        35 ps setup, 8 hold  everything but the APB slave
                       (850 MHz)
clk_apb     west, M4   10 ns (100 MHz) 10 ns        35 ps setup, 8 hold  the APB slave and its handshake side
=========== ========== =============== ============ ==================== =====================================

Each view carries its clock insertion, with the 5% derates, as min and max
clock tree arcs. At an input slew of 20 ps the A0 views of the block give:

=========== ============ ============ ============
Arc         SS           TT           FF
=========== ============ ============ ============
clk_core    468.8 to     346.1 to     275.7 to
            535.5 ps     400.1 ps     324.6 ps
clk_apb     202.7 to     161.9 to     137.4 to
            211.7 ps     169.5 ps     144.3 ps
=========== ============ ============ ============

The flat clock-tree check sees into the slices. At SS, with derates, it
reaches the top's flops at 551 to 571 ps and the slices' latest registers
at 580 to 584 ps in A0, so the block's insertion is 584.3 ps against its
595 ps budget (560.9 ps in B0), later than the view's late arc. Every
slice clock pin has a buffer of its own 2.5 um below it. The slice's ``.insertion`` file gives the
least, the mean and the most late arrival at its registers from its clock
pin (249.3 ps mean at SS, 181.6 ps at TT and 144.0 ps at FF), and the
top's tree brings each slice clock pin near the SS mean. The port budgets
below count from the block register nearest the mean arrival, which each
SDC names with ``-reference_pin``.

Resets
------

Each reset pin is asynchronous to both clocks. It is synchronized in its
own domain by a ``sync_2ff`` for assertion and release alike, and the core
reset reaches the slices through a register pipeline. ``igN_ready`` rises at
most 80 clk_core cycles after ``rst_core_n`` rises, once every credit port
has sent its 16 init statuses.

============= ================================== ===========================================
Reset         Minimum length                     Func constraint
============= ================================== ===========================================
rst_core_n    16 clk_core and 4 clk_apb cycles,  pin to the first synchronizer stage within
              both clocks running                1,176 ps, no hold check
rst_apb_n     4 clk_apb cycles, clk_apb running  pin to the first synchronizer stage within
                                                 10,000 ps, no hold check
============= ================================== ===========================================

With test_mode high both synchronizers are bypassed and each reset follows
its pin, so in shift mode the reset pins are timed as inputs of their
clocks with the shift budget.

Port budgets
------------

The chip's side of every port path is given as an input or output delay
from ``constraints/mre_top.sdc``. An input must arrive at its pin by the
input delay after the clock edge at the reference register, and an output
delay is what the chip's path from the pin to its capturing register may
take, setup included. Every minimum delay is 0. Every input is driven by a
BUFx4_ASAP7_75t_R, and every output drives 5 fF.

================================================== ========= ========= ==========
Ports                                              Clock     Func      Shift
================================================== ========= ========= ==========
igN_* inputs, egN_ready, scan_en, test_mode,       clk_core  420 ps    2,000 ps
scan_in[10:0]
igN_ready, crN_*, egN_* outputs, scan_out[10:0]    clk_core  470 ps    2,000 ps
apb_psel, apb_penable, apb_pwrite, apb_paddr,      clk_apb   5,000 ps  2,000 ps
apb_pwdata
apb_prdata, apb_pready, apb_pslverr                clk_apb   5,000 ps  2,000 ps
scan_in[11]                                        clk_apb   420 ps    2,000 ps
scan_out[11]                                       clk_apb   470 ps    2,000 ps
================================================== ========= ========= ==========

Scan and test mode
------------------

The block has 12 scan chains and each slice 8. Shift mode holds scan_en and
test_mode high and runs both clocks at 10 ns. Functional mode holds both
low. Every scan_out pin is ANDed with test_mode, so it stays low in
functional mode. Capture, with scan_en low and test_mode high, has no
constraint mode of its own.

======= ========= ============= ========== ==========================================
Chain   Clock     Flops         Inverting  Runs through
======= ========= ============= ========== ==========================================
0       clk_core  6,176         no         chain 0 of u_slice0 to u_slice7, in order
1 to 7  clk_core  6,184 each    no         chain k of u_slice0 to u_slice7, in order
8 to 10 clk_core  5,919, 5,920, chain 8    the top's clk_core flops, in three bands
                  5,920         only       of equal count by height
11      clk_apb   80            no         the top's clk_apb flops
======= ========= ============= ========== ==========================================

The counts are from the trace of the A0 layout by the own scan check. The
slice's chains hold 772 to 773 flops each. The ten ``sync_2ff`` stages are
on no chain.

A0 and B0
---------

B0 is A0 with a strip of 29 rows (7.83 um) taken off the north edge of the
block and of every slice, and laid out again from placement on.

=================== ======================== ========================
Item                A0                       B0
=================== ======================== ========================
block outline       869.67 x 270.00 um       869.67 x 262.17 um
slice outline       99.684 x 197.640 um      99.684 x 189.810 um
pins                A0's placement           the same, read from A0
netlists            A0's scan netlists       A0's, to be proved equal
views, SPEF, SDC    A0's layout              B0's own layout
=================== ======================== ========================

The slices keep their south edges, so every block pin and every slice pin
stays where A0 has it. The slice's M6 straps are drawn only below B0's north
edge in both revisions, so the top joins the same slice supply pins. B0's
timing views and reference registers differ from A0's and must be taken
from B0's own hand-off.

Estimates
---------

- The kit's SRAM Liberty is typical only (0.7 V, 25 C), so the SS and FF
  views of both levels take their SRAM timing from it, with a 10% derate on
  the SRAM cells in the slice's constraints. No path from a slice input or to a
  slice output passes through an SRAM, so the views' boundary arcs do not
  rest on it. The slack figures inside the block do, and so does the SRAM
  power (33.9 mW of each slice's 37.37 mW) and the IR drop that follows
  from it.
- The kit has a single extraction rule set with no process corner. Each
  level is extracted once, and the same parasitics are written under the
  SS, TT and FF names and read by every corner's view. Sign-off does the
  same with its own extraction, which also puts the kit's via resistances
  on the cut layers, so its SPEF differs slightly from the hand-off's.
- The top's sign-off DRC deck ran on a sample of windows (470 of the
  die's 2,349 in ``route-7``), so the chip's DRC will be the first over
  the whole block.

Not signed off
--------------

Both slices end in SIGNOFF PASS. Both tops fail only the outline goals,
which stay open (runs/top_outline.rst), so the block is not signed off. The
figures are those of README.md, runs/release.rst and signoff/pending.

========================= ======================= ================================== ================
Item                      Limit                   Figure                             State
========================= ======================= ================================== ================
Top outline               at least 3.8:1,         3.22:1, 234,811 um2 (A0);          open
                          at most 199,100 um2     3.32:1, 228,001 um2 (B0)
Block clock skew          100 ps                  98.1 ps (A0), 92.9 ps (B0)         met
Top static IR drop        1.0% of the rail        0.53% on both revisions            met
Pin freeze, A0 to B0      no pin differs          603 and 1,333 pins equal           met
========================= ======================= ================================== ================
