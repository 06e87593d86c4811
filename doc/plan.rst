Brunnera-MRE implementation plan
================================

The multicast reduction engine adds the peers' contributions to a reduce
window. Every member of a window writes each 64-byte line of the window once
per round, as four 16-byte beats of eight BF16 elements. The engine keeps an
FP32 partial sum for every open line and, when the last member's contribution
arrives, sends the line rounded to BF16 on one egress port, once. The switch
multicasts it from there. The switch has two engines, one per crossbar half.
This plan covers one.

The block is ``mre_top`` with eight copies of one hardened slice,
``mre_slice`` (``u_slice0`` to ``u_slice7``). An address hash picks the slice
and set of each line, so every contribution to one line meets in one slice.
The pins, registers and protocols are given in the interface note
(doc/interface.rst) and the slice ports in doc/slice.rst. The floorplan, power
grid, clock tree and scan plan are in doc/floorplan.rst.

Units
-----

Top:

- Ingress units, one per port. Each holds the port register, the beat-order
  and gap check, the window match, the member check, the hash to slice, set
  and tag, and a two-line buffer. The buffer holds a line while it waits for a
  link, and lets the second line go first when the first one's slice is busy.
- Crossbar. A central arbiter beside the ingress units grants the 16 slice
  links from the queue credits that each slice returns. Four broadcast buses
  run from the launch registers on M6 over the slices, and under each slice
  two 4:1 link selects, driven by registered selects from the arbiter, feed
  the slice's input queues with no register between. A port holds its grant
  for the four beats of a line.
- Credit and ordering tracker. It counts eight line credits per source,
  collects the statuses of the slices and the ingress units onto the four
  credit ports, sends init after a core reset, counts lines in flight per
  window for the window drain, and holds the error counters.
- Egress merges. Egress 0 takes slices 0 to 3 and egress 1 takes slices 4 to
  7, a whole line at a time, by request and grant. Each slice requests once
  for each line of its output queue, the merge grants one line at a time
  round robin, and the top ORs the four slices' line outputs of a half onto
  one bus, since only the granted slice drives its outputs. A merge register
  takes the bus into a skid of two lines (eight beats) in front of the egress
  output register. Each merge rebuilds the line address from window, tag,
  set and slice with its own copy of the window bases.
- Register block in clk_core, with eight windows and the counters. The APB
  slave in clk_apb reaches it through a four-phase request and acknowledge
  handshake. The ingress units take the window enables straight from the
  register block. A narrow register write bus carries every base, limit and
  mask write to two copies of the window table, one for ports 0 and 1 and
  one for ports 2 and 3, and to the copies of the window bases at the egress
  merges.
- Reset unit, with both reset synchronizers and the register pipeline that
  carries the core reset to the slices.

Slice:

- Two input queues, one per link, of two lines each.
- Lookup: four tag SRAMs (one per way), the 4-way compare, allocation, the
  bitmap update, the decision of each line, its commit, and the clear and
  window sweeps.
- Sum store: four sum SRAMs as two banks, with a one-entry write buffer per
  bank.
- Hazard unit: the same-sector compare and the operand mux.
- Eight FP32 adder lanes (BF16 plus FP32, round to nearest even) in three
  stages.
- BF16 rounding, a two-line output queue and the status return.

We build eight adder lanes. Four lanes are accepted by the requirements, but
then a beat takes two cycles, the slices only match the ports, and the
throughput estimate falls to about 77% of the port rate, far below the
54 GB/s goal.

Line protocol
-------------

The decision table, statuses, credits, sender rules and window control are
specified in doc/interface.rst. The points below are the implementation's.

- The slice looks up a line at beat 0 and commits it when beat 3 passes the
  decision stage clean. The tag write, the sum writes and the output wait for
  the commit, so an aborted line changes nothing.
- Every decision is final within a fixed number of cycles, so no line waits
  inside the engine for another line to complete, and a full set or a busy
  egress cannot block the ports. A line that cannot be taken is retried.
- A retried line that missed in a full set, or found no output queue line,
  reserves the next way of its set or the next queue line that frees, so
  that a resend in phase with another window's stream cannot lose every
  time. The slice has room for one reservation (42 flops and one compare in
  the lookup stage), so a source that held it while another waited sits out
  one turn. Sender rule 5 (one open line a set) keeps each member's absorbed
  lines of a set in the common order, which the reduction's progress needs.
- A line that completes on a miss (a one-member window) takes the -0 operand
  and writes no tag or sum. The operand mux selects -0 on every miss.
- Disabling a window stops its match at once. The tracker counts the lines of
  each window that passed the match and have no status yet. Only at zero are
  the slices asked to sweep, and BUSY falls only when no output queue, merge
  register, skid or egress register holds a line of the window.

Pipeline
--------

Without contention, counted from the cycle in which a beat is at the ingress
pin:

===== =========================================== ============================
Cycle Stage                                       Place
===== =========================================== ============================
0     port register                               top, at the pins
1     window match, member and credit check,      top, middle
      buffer slot
2     offset, hash to slice, set and tag          top, middle
3     link arbitration, launch register           top, middle
4     broadcast bus, link select, input queue     top over the slices, slice
5     tag SRAM read                               slice
6     tag compare, decision, sum SRAM read        slice
7     operand mux, operand register               slice, at the sum SRAM pins
8-10  FP32 add, three stages                      slice
11    BF16 rounding, output queue, grant register slice, top
12    grant at the slice, line output register    slice
13    OR bus, merge register                      top
14    egress output register                      top, at the pins
===== =========================================== ============================

The first beat of a reduced line is on the egress pins 15 cycles after beat 0
of the last contribution reached the ingress pins, against the limit of 16.
The architecture planned 14. The window match compares each window's base
and limit, and the offset and hash of the chosen window take a cycle of their
own, which kept the top within its size. A line commits when its beat 3 is
decided, in cycle 9, before its first sum write and before its first beat
enters the output queue, both in cycle 11. The slice pulses ``so_req`` in
cycle 10, and the merge loads its grant register in cycle 11 from the
request count. Release 2.0 took the link register out of cycle 4 and spends
that cycle on the request and grant, so the grant is back while the line is
still in the adders.

The merge grants a line only into a free skid slot, and a slot stays taken
from the grant until the line's beat 3 is in the egress output register, so
no beat can find the skid full whatever ``egN_ready`` does. Three registers
lie between the grant decision and the merge register, so the next grant
goes out four cycles after the one before while beats 1 to 3 of that line
are still on their way. With ``egN_ready`` falling then, seven beats need
room; two whole lines give eight and keep each line's header in one place.
A beat that finds the egress register free goes there straight from the
merge register, so a line meets no wait in the skid.

Same-sector hazard. A line takes at least four pipeline slots, so beat k of
the next line reaches the operand mux at least four cycles after beat k of the
line before it. By then the earlier sum has left the adders but may not yet be
written. The operand mux picks, in this order: -0 for a miss, the newest
matching sum in the write stage or the write buffer, or the SRAM data. The
match is computed from addresses one cycle early, so the cycle from macro read
data to the operand register holds only the mux. The next line's lookup reads
the tag SRAM in the cycle in which this line commits, so a one-entry bypass
gives it the committed entry of the same set.

Banks. Beat bit 0 picks the bank, and the sum SRAM address is {way, set, beat
bit 1}. A sum is read in cycle 7 and written in cycle 12, an odd distance, so
a steady stream of lines never reads and writes one bank in the same cycle.
Gaps break that, so each bank has a write buffer. Writes yield to reads, and
the hazard unit searches the buffer. Allocating lines do not read and
completing lines do not write.

The architecture asked for two buffer entries a bank. One is enough, and we
build one: the slice issues a line's beats on consecutive cycles (a line with
gaps is replayed whole, and the slot in which its late beat is found issues
nothing), beat bit 0 alternates across lines too, and only committed lines
write, so reads of one bank and writes of one bank each come at
least two cycles apart. A parked write therefore always drains in the next
cycle. Assertions in the sum store check that a parked write never meets
another write or a read of its bank.

Memories
--------

============== =============== ========= ==============================================
Memory         Macro           Per slice Word
============== =============== ========= ==============================================
tag way 0 to 3 fakeram_32x46   4         address = set; valid 1, window 3, tag 26,
                                         bitmap 16
sum bank b,    fakeram_256x128 4         address = {way, set, beat[1]}; four FP32 lanes
half h                                   (half 0 lanes 0 to 3, half 1 lanes 4 to 7)
============== =============== ========= ==============================================

That is 128 lines a slice, 1,024 in the engine, and 64 macros. The tag holds
the window offset bits above the hash index, so a window of up to 2^34 lines
can be tracked and the egress can rebuild the address. Each macro sits behind
a wrapper (``sram_tag``, ``sram_sum``) that enables it only on an access. The
kit's Liberty for these macros is typical only, so paths through them carry a
10% derate, and every timing figure that rests on them is an estimate.

Clocks, resets and modes
------------------------

=========== ============ ======================================
Clock       Period       Reaches
=========== ============ ======================================
clk_core    1.176 ns     everything but the APB slave
clk_apb     10 ns        the APB slave and its handshake side
=========== ============ ======================================

The clocks are asynchronous. The register handshake and the reset
synchronizers are the only crossings. Modes are ``func``, and ``shift`` with
scan_en and test_mode at 1 and both clocks at 10 ns.

Each reset pin is synchronized in its own domain by a ``sync_2ff``, for
assertion and release alike, and the logic uses the result as a synchronous
reset, because the kit's scan flops have no reset pin. The handshake outputs
(ingress ready, credit valid, egress valid) are registers cleared by it, so
they change only on a clock edge. The core reset reaches the slices through
a register pipeline. In test_mode the synchronizers are bypassed. Each bypass
is a ``reset_bypass`` wrapper of two kit cells (an inverter and an AND-OR),
so that synthesis cannot fold the select into the logic behind it; case
analysis on test_mode then cuts the reset pin from everything but its
synchronizer in func mode. The reset lengths and what each reset alone does
are in doc/interface.rst.

Clock gates (ICGx1, test enable from scan_en) sit behind the ``clock_gate``
wrapper: adder lanes and operand registers by line valid, queue entries, the
register block and each word of the window table copies. Gated registers that
the synchronous reset clears get the reset in their gate enable.

Budgets
-------

============== ====================================== ====================================
Budget         Value                                  How it is met
============== ====================================== ====================================
logic a stage  about 900 ps at SS: 1,176 ps less 35   pipeline above
               ps uncertainty, about 30 ps setup,
               105 to 125 ps clock to output, 5% OCV
ingress        420 ps outside, about 720 ps inside    pin straight to the port register
egress, credit 470 ps outside, about 670 ps inside    register straight to the pin
APB            5 ns of 10 ns
latency        16 cycles                              15 built
insertion      595 ps block, 350 ps in a slice,       230 ps top plus 310 ps slice,
               with OCV                               nominal
skew           80 ps in a slice, 100 ps in the        55 ps and 50 ps nominal
               block, with OCV
utilization    50% in A0, about 52% in B0             channels at most 12 um
SLVT           at most 28% of cells                   RVT first, LVT next, SLVT on the
                                                      worst paths
IR drop        3% per rail                            2.0% slice, 1.0% top
layers         slice M1 to M6, top M1 to M7
throughput     64 B a cycle, 54 GB/s                  eight lanes, two links a slice,
                                                      two-line ingress buffers
============== ====================================== ====================================

The port rate is 4 x 16 B x 850 MHz = 54.4 GB/s, so the 54.0 GB/s goal asks
for 99.3% of it, sustained. The figure is counted as the beats of absorbed
contributions taken at the ingress pins, 16 bytes each, over the workload's
steady part. The workload behind it is 16 members of one window over the four
ports, four sources a port, each member writing the window's lines in one
common order from starts a few lines apart.

Under 5% OCV at SS the late clock arrival grows by about 5% of the insertion
and the arrivals spread by up to 5% of it, so the nominal budgets are 55 ps of
skew in a slice, 50 ps across the block and 565 ps of insertion.

Size
----

The requirements estimate a slice at about 27,000 cells and the top at about
19,000, 235,000 placed in all. The first synthesis with eight lanes gave
these counts, which now replace the estimates as the planned size:

================ ============= ============ ================= ===========
Level            Synthesized   Flops        Placed, with taps Estimate
                 cells                      and repair
================ ============= ============ ================= ===========
mre_slice        19,742        6,183        22,611            27,000
mre_top          54,749        17,849       75,769            19,000
engine           212,685                    256,657           235,000
================ ============= ============ ================= ===========

Synthesized cells are counted as the sign-off size check counts them,
buffers and ties aside. The slice is smaller than estimated because one write
buffer entry a bank is enough and the lanes need no more than three stages.
The top is almost three times its estimate. Its flops are the ingress
buffers (four ports, two lines of four beats), the egress merges' line
buffer for each slice, the link registers under every slice and the port and
launch registers, about 17,800 in all, and every flop of the kit gives only
QN, so synthesis adds an inverter to most of them to keep register polarity.
The locked limits plan 54,000 cells for the slice and 38,000 for the top,
which the slice meets by far and the top meets within the 1.5 times that the
size check allows. We build eight lanes, the planned figure, because four
lanes cannot reach the throughput goal.

Release 2.0 removes the merges' line buffers and the link registers, adds
the skids and keeps the two-line ingress buffers, because one-line buffers
failed the testbench's ``slice`` run (runs/rework.rst). The sign-off's size
check counts the first synthesis of the new RTL as follows:

================ ============= ============ ============= ============
Level            Release 1.1   Release 2.0  Release 1.1   Release 2.0
                 cells         cells        flops         flops
================ ============= ============ ============= ============
mre_slice        19,751        19,400       6,183         6,185
mre_top          55,207        46,659       17,849        12,960
================ ============= ============ ============= ============

The window table copies (doc/design_review.rst, row W6) later added about
2,000 cells and 1,931 flops, 48,602 cells and 14,891 flops by the same
synthesis.

The plan for release 2.0 gave the top 10,000 to 12,000 flops and 30,000 to
37,000 cells at three cells a flop. The flops are 12,960 because the
ingress buffers keep two lines and the skids hold eight beats, not six. The
cells miss by more, because the top has 2.6 logic cells a flop rather than
two. The 16 links' 4:1 selects hold no flop and take about 6,400 cells, and
the ingress units' window match, hash and buffer read take about 13,700
logic cells for 6,512 flops (runs/rework.rst). The planned size of the top
is therefore 48,600 cells with the table copies. Without them the top
has about 8,500 um2 of cells with the scan flops, a third of the rows of a
107-row spine before repair.

RTL freeze
----------

The RTL of both levels is frozen at commit ``cb6dce9``, which made the last
change that a sign-off report called for: the test-mode reset bypass as kept
cells (runs/top_signoff_2.rst). From here an RTL change needs a reason from
a report, a review or a failing test, and each is recorded in runs/.
The rework of the top for release 1.1 changed no RTL: its attempts at the
locked outline were floorplan, placement and synthesis trials, and none
routed (runs/top_outline.rst), so the freeze stayed at ``cb6dce9``.

Release 2.0 changes the RTL of both levels to bring the top inside its
locked outline (doc/design_review.rst, rows R22 to R26). The
freeze is lifted for it and moves to the commit that release 2.0's layout
closes on.

Outline of revision A0
----------------------

Release 2.0 builds the top at the locked outline. The slice is unchanged
from release 1.1, measured on its placed database at the planned
utilization of 50% (50.34% on the scan netlist by the own utilization
check, ``own-a0-1``):

=========== =========== =========== ================= ==========================
Level       Die width   Die height  Die area          Core
=========== =========== =========== ================= ==========================
mre_slice   99.684 um   197.640 um  19,701.5 um2      97.524 x 195.480 um
mre_top     869.670 um  228.690 um  198,884.8 um2     867.510 x 226.530 um
=========== =========== =========== ================= ==========================

The top is 3.80:1 with a spine of 107 rows (doc/floorplan.rst). Release 1.1
kept a spine of 260 rows, 869.67 x 270.00 um at 3.22:1, because no shorter
spine routed then (runs/top_outline.rst). B0 takes 29 rows (7.83 um) off
the north edge of both: 99.684 x 189.810 um for the slice and
869.670 x 220.860 um for the top.

Revision B0
-----------

B0 loses 4% of the slice height (7.8 um, rounded to rows) off the north edge
of the block and of every slice. The RTL, both scan netlists, the south and
west block pins and every slice pin stay as A0 has them. B0's slice starts
from A0's stitched scan netlist, skips the flop swap and the stitching, and
keeps scan reordering off. B0's top starts from A0's finished top netlist
with the cells that only the layout needs taken out (fill, taps, clock
trees, hold, repair and port buffers). It thus holds A0's scan chains and
the logic cones that A0's repairs rebuilt, and since the spine and the
channels do not move, each of its cells starts where A0's finished top has
it. Because A0 keeps its macros, pins and straps inside B0's outline, B0
repeats placement onward in the shorter slice and the clock tree onward in
the shorter top, and its repairs size and buffer but rebuild no logic. Its netlists are proved equal
to A0's.
