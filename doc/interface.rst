Interface of mre_top
====================

The engine takes the peers' posted writes to a reduce window, adds the
contributions of every member of the window in FP32, and sends each line,
rounded to BF16, once on an egress port. This note gives what is seen at the
pins and registers of ``mre_top``. It is the reference for the testbench and
the reference model.

All ports are synchronous to ``clk_core`` except the APB port, ``rst_apb_n``,
``scan_in`` and ``scan_out``. Every output but ``scan_out`` is driven from a
register of its own domain.

Ports
-----

``N`` is 0 to 3 for the ingress and credit ports and 0 or 1 for egress.

================== ===== ===== ==================================================
Port               Dir   Bits  Meaning
================== ===== ===== ==================================================
clk_core           in    1     core clock, 850 MHz
rst_core_n         in    1     core reset, active low, asynchronous to both clocks
igN_valid          in    1     ingress beat valid
igN_ready          out   1     ingress beat taken when valid and ready are high
igN_data           in    128   eight BF16 elements, element i in bits 16i+15:16i
igN_addr           in    58    line address (byte address bits 63:6)
igN_beat           in    2     beat number in the line
igN_source         in    4     source (member) number
igN_txid           in    4     the source's transaction id for the line
crN_valid          out   1     one status this cycle
crN_source         out   4     source that the status is for
crN_txid           out   4     txid of the line, 0 for init
crN_status         out   2     0 absorbed, 1 retry, 2 error, 3 init
egN_valid          out   1     egress beat valid
egN_ready          in    1     egress beat taken when valid and ready are high
egN_data           out   128   eight BF16 elements of the reduced line
egN_addr           out   58    line address
egN_beat           out   2     beat number
egN_window         out   3     window of the line
clk_apb            in    1     register clock, 100 MHz, asynchronous to clk_core
rst_apb_n          in    1     APB reset, active low, asynchronous to both clocks
apb_psel           in    1     APB select
apb_penable        in    1     APB enable
apb_pwrite         in    1     APB write
apb_paddr          in    12    byte address, bits 1:0 ignored
apb_pwdata         in    32    write data
apb_prdata         out   32    read data
apb_pready         out   1     transfer ends
apb_pslverr        out   1     transfer refused, no effect
scan_en            in    1     scan shift enable, 0 in func
test_mode          in    1     test mode, 0 in func
scan_in            in    12    scan chain inputs
scan_out           out   12    scan chain outputs, 0 unless test_mode is 1
================== ===== ===== ==================================================

Lines and beats
---------------

A line is 64 bytes, sent as four beats of 16 bytes (``beat`` 0 to 3). A source
sends a line on one ingress port, beats 0 to 3 in that order, with no beat of
another line between them. Every beat of a line carries the same address,
source and txid. Between two beats of one line the sender may leave up to 8
cycles with ``valid`` low.

``igN_ready`` is high only when the ingress unit can take a whole line. Once
beat 0 has been taken, ``ready`` stays high until beat 3 has been taken or the
line is aborted. ``ready`` does not depend on ``valid`` in the same cycle.

A line is aborted, and answered with error, when any of these is seen before
its beat 3 is taken:

- a beat whose number is not the next one, or whose address, source or txid
  differs from beat 0's;
- more than 8 cycles with ``valid`` low between two of its beats.

After an abort the ingress unit takes beats under the same ready rule and
drops them until the next beat 0. A beat 0
that aborts a line also starts a new line.

Window match and checks
-----------------------

At beat 0 the line is checked in this order, and the first failure drops the
whole line and answers it with error:

1. The address lies in an enabled window: ``BASE <= addr < BASE + SIZE``,
   with the sum taken in 59 bits, so a window may end at the top of the
   address space. Where enabled windows overlap, the lowest window number is
   taken.
2. The source's bit is set in that window's ``MASK``.
3. The source has fewer than 8 lines outstanding in the cycle after beat 0.

Each failure, and each abort, counts in its own error counter. A dropped line
is not counted as outstanding. A line dropped at beat 0 gets one error status
and one count, under the check that dropped it, even if its later beats break
the line too. Lines of one source whose beats 0 are taken in the same cycle on
several ports are credit-checked in port order, lowest port first, and each
of them counts against the ones after it, even if it fails its own window or
member check.

The line's offset in its window is ``off = addr - BASE`` (34 bits). The hash
gives the slice and set of the line:

- ``idx[7:0] = off[7:0] ^ off[15:8] ^ off[23:16] ^ off[31:24] ^ {6'b0, off[33:32]}``
- slice = ``idx[2:0]``, set = ``idx[7:3]``, tag = ``off[33:8]``.

Every contribution to one line therefore meets in one slice and one set.
Lines of slices 0 to 3 leave on egress 0, and lines of slices 4 to 7 on
egress 1.

Statuses and credits
--------------------

Every line whose beat 0 was taken gets exactly one status on the credit port
of the ingress port that took it. A line is outstanding from its beat 0 until
its status is on the credit port. A source may have at most 8 lines
outstanding over all ingress ports together. ``crN_valid`` is high for one
cycle for each status. A credit port has no ready; the receiver takes every
status.

====== ======== ======================================================
Code   Status   Meaning
====== ======== ======================================================
0      absorbed the contribution was added, or completed the line
1      retry    nothing changed; the source sends the line again later
2      error    dropped: no window, not a member, no credit, or aborted
3      init     after a core reset: every txid of the source is void
====== ======== ======================================================

Statuses of different lines come back in any order. The status of a line
leaves its credit port no earlier than the cycle after its beat 3 was taken.

Decision in the slice
---------------------

The slice looks up a line at beat 0 and decides it at beat 3. The first row
that matches gives the decision:

=========================================== ==================================================
Lookup result                               Decision
=========================================== ==================================================
bitmap with this member meets the mask,     completes: the line leaves on egress, rounded to
and an output queue line is free for it     BF16; the entry (if it was a hit) is freed; absorbed
bitmap with this member meets the mask,     retry, nothing changes; the line takes the
and no output queue line is free for it     reservation if it may
hit, member's bit already set               retry (the member's next round came early)
hit, member's bit clear                     absorbed: added to the partial sums
miss, a way free for it                     absorbed: a new entry holds the contribution
miss, no way free for it                    retry, nothing changes; the line takes the
                                            reservation if it may
=========================================== ==================================================

Each slice holds one reservation, which keeps a freed way or output queue
line for a line that was refused, so that its resend cannot lose the place
to other traffic every time. It names one line by window, set and tag, and
keeps either a way of that line's set or an output queue line.

- A refused line takes the reservation when it is free, unless the line's
  source is excluded.
- A way is free for a line when one way of its set is free and the
  reservation does not keep a way of that set for another line, or when two
  ways of the set are free.
- An output queue line is free for a line when one of the two is free and the
  reservation does not keep a queue line for another line, or when both are
  free.
- The reservation is released when its line is absorbed or completes. If a
  line of another source, other than the reserved line, was refused for a
  way or a queue line meanwhile, the holder's source is then excluded until
  a line of another source has taken the reservation, so two sources that
  contend take turns.
- A sweep of the reserved line's window and a core reset release it and
  end any exclusion.

"Bitmap with this member meets the mask" means that the entry's bitmap
(empty on a miss), with the member's bit set, has every bit of the mask set.
A line of a one-member window therefore completes on a miss: the output is
the contribution itself, rounded, and no entry changes.

The reduced line of a completing hit is the FP32 sum of the contributions in
the order in which the slice decided them, each BF16 element first widened to
FP32 exactly. The first contribution of an entry is added to -0, so a lane of
-0 contributions stays -0.

Arithmetic
----------

- BF16 to FP32 is exact. A BF16 subnormal input is taken as zero of its sign.
- FP32 addition is IEEE 754 binary32 with round to nearest, ties to even.
  Subnormal results are flushed to zero of the result's sign. An input NaN
  gives the NaN 0x7FC00000. Infinities follow IEEE 754; +inf plus -inf gives
  0x7FC00000.
- FP32 to BF16 rounds to nearest, ties to even, on bits 15:0. A NaN gives
  0x7FC0. A result that rounds past the largest finite value gives infinity.

Egress
------

A reduced line leaves on its egress port as beats 0 to 3, with no beat of
another line between them. While ``ready`` stays high the four beats are on
consecutive cycles. ``egN_valid`` and the other outputs hold while
``egN_ready`` is low. ``egN_addr`` is the line's address, rebuilt from the
window's base and the line's tag, set and slice, and ``egN_window`` its
window. Lines of different addresses leave in any order. Two reduced lines
of one address (two rounds) leave in round order, because each slice's output
queue is first in, first out and the egress merge keeps each slice's order.

Without contention, the first beat of a reduced line is valid on its egress
port at most 16 cycles after the cycle in which beat 0 of the last
contribution was taken at the ingress port, when its beats came on
consecutive cycles, and at most 14 cycles after its beat 3 otherwise.

Sender rules
------------

The engine decides every line within a bounded number of cycles and never
holds a line for another. Without contention a line's status leaves its
credit port 10 cycles after its beat 3 was taken when its beats came on
consecutive cycles, and at most 12 cycles after it otherwise. Other work
delays it by at most the sum of the terms below, one for each place where a
line or its status waits. A line ahead is any other line, aborted lines
included, that is granted a link into the same slice or issued there between
this line's beat 0 and its own last issue. A line's idle cycles are those
with ``valid`` low between its beats, up to its beat 3 or its abort.

- Ingress port: 4 cycles and the idle cycles of each other line of the port
  whose launch ends after this line's beat 0 and starts before this line's
  own. If such a line still waited for a link at this line's beat 0, that
  wait too, bounded by the next two terms counted for that line and its
  slice.
- Link grant: 5 cycles and the idle cycles of each line ahead.
- Slice issue: 4 cycles for each issue of a line ahead (a squashed issue and
  the line's replay count apart), and 71 cycles for each sweep that holds
  the slice meanwhile.
- Status queue and credit port: 2 cycles for each status that leaves any
  credit port after this line's beat 3 and before its own. A credit port
  sends errors first, a slice's statuses leave in the order in which they
  were decided, and a slice issues no line while four of its statuses wait,
  so a line can wait behind errors on another port.

Progress of a reduction then rests on the senders, which must keep these
rules:

1. Every member writes a window's lines in one common order, from the same
   first line.
2. A source sends round r+1 of a line only after round r of that line came
   back absorbed.
3. Windows that share a member are reduced one after the other: no member of
   the second window sends to it before every reduced line of the first
   window has left on egress.
4. A source keeps at most 8 lines outstanding.
5. A source keeps at most one open line of a window in each slice and set.
   A line is open from its first send until a send of it comes back
   absorbed, or until its window is disabled. A line answered with retry
   stays open, and so does an aborted line, which is answered error. The
   source sends either again later, whole.

The slice and set of a line follow from its offset by the hash above. Rule 1
fixes the order of first sends, so a source whose next line falls in a set
where it has an open line sends no new line until that one is closed. Its
resends of open lines in other sets go on. A line answered with error for any
other reason is not part of the reduction, and the source may send it again
as a new line. For rule 3, a window that was disabled counts as reduced once
its BUSY has fallen. After init every source starts each reduction again
from the window's first line, round 0, with no line open, and software
enables the windows only after the last init.

Without rule 1, members far apart fill every set and livelock on retries.
Without rule 2, a retried round can be overtaken by the next one. Without
rule 3, a member of only the second window can fill the sets while the
shared members are still on the first. Without rule 5, a member's later
lines of a set can take the ways that its earlier line needs, in flight or
on resend, and the other members, who need that earlier line first, then
wait for ever.

Registers
---------

The register block holds eight windows and the counters. It sits in clk_core
and is reached from the APB slave in clk_apb through a request and acknowledge
handshake, so every access that reaches it takes wait states: 3 clk_apb
cycles alone, up to 5 when it follows another access at once, 4 when it
starts in the first cycle after rst_apb_n rose and 5 when it starts in the
cycle in which it rose, and longer only while the init statuses are going
out. Addresses are byte offsets; accesses are 32 bits wide.

=============== ======== ====== ====================================================
Offset          Name     Access Meaning
=============== ======== ====== ====================================================
0x000 + 0x20w   BASE_LO  RW     window w base line address, bits 31:0
0x004 + 0x20w   BASE_HI  RW     bits 25:0: base bits 57:32
0x008 + 0x20w   SIZE_LO  RW     window size in lines, bits 31:0
0x00C + 0x20w   SIZE_HI  RW     bits 1:0: size bits 33:32
0x010 + 0x20w   MASK     RW     bits 15:0: member mask, bit s for source s
0x014 + 0x20w   CTRL     RW     bit 0 ENABLE (RW), bit 1 BUSY (RO)
0x018 + 0x20w   FREED    RO     bits 10:0: entries freed by the window's last sweep,
                                updated when BUSY falls
0x100           ERR_WIN  RO     lines in no enabled window
0x104           ERR_MEM  RO     lines whose source is not in the mask
0x108           ERR_CRD  RO     lines whose source had no credit
0x10C           ERR_ABT  RO     aborted lines
0x110           RETRIES  RO     retry statuses
0x1FC           ID       RO     0x4D524501
=============== ======== ====== ====================================================

Bits that the table does not list read as 0 and ignore writes.

Counters are 32 bits, wrap, and are cleared by a core reset only. A counter
counts a status at most one cycle after it is on the credit port. Every
register is 0 after a core reset, ID aside.

Window control
~~~~~~~~~~~~~~

A window is written while disabled, then enabled. Writing ENABLE from 1 to 0
stops the window match at once and sets BUSY. The engine then waits until
every line of the window that passed the match has its status, sweeps the
window's open entries out of every slice, counting them in FREED, and waits
until no output queue, egress merge or egress register holds a line of the
window. BUSY then falls, at most 3 cycles after the window's last reduced line
has left egress, or after the last slice has ended its sweep if that is
later. A reduced line that is still waiting for egress when the window is
disabled leaves with its old address.

A sweep stops every slice for about 66 cycles, so lines of every window wait
at the ports meanwhile, and the sweeps of several windows follow one another.
While a sweep waits for the window's reduced lines to leave egress, the
slices take lines again.

These accesses end with PSLVERR and change nothing:

- a write of BASE_LO, BASE_HI, SIZE_LO, SIZE_HI or MASK while ENABLE or BUSY
  is 1;
- a write of ENABLE = 1 while BUSY is 1;
- a write of a read-only register, and any access of an unlisted address.

A write that leaves ENABLE as it was changes nothing and ends with OKAY.

Resets
------

Each reset is asserted by its pin alone and released synchronously in its own
domain. Assertion is synchronized too, so that every handshake output changes
only on a clock edge of its domain. In ``test_mode`` both synchronizers are
bypassed.

============= =========================== ===================================================
Reset         Minimum length              Done
============= =========================== ===================================================
rst_core_n    16 clk_core and 4 clk_apb   every line, queue, credit count and window cleared;
              cycles, both running        windows disabled; counters cleared
rst_apb_n     4 clk_apb cycles,           the APB transfer in flight is ended; traffic and
              clk_apb running             registers go on
============= =========================== ===================================================

Core reset alone:

- ``igN_ready``, ``crN_valid`` and ``egN_valid`` are low from the third
  clk_core edge after ``rst_core_n`` falls until the reset has ended, at the
  latest, or from the fourth where the fall meets the synchronizer's first
  stage inside its sampling window. Beats taken before ``ready`` falls are dropped, and their lines get
  no status other than init.
- After ``rst_core_n`` rises, every slice clears its 32 sets. All four credit
  ports then send init once for each of the 16 sources, source 0 first, on
  the same 16 consecutive cycles. Init voids every outstanding txid and gives
  each source its 8 credits again.
- ``igN_ready`` rises in the cycle after the last init, and at most 80
  clk_core cycles after ``rst_core_n`` rises.
- An APB access from the time the core reset is seen in clk_apb until the
  init statuses begin ends with PSLVERR and no wait state, and has no effect.
  An access that starts while the init statuses are going out waits until
  they have ended, and is then served.
- An access in flight when the core reset comes either completes with the
  register's value or ends with PSLVERR. The reset clears any write that it
  made.

APB reset alone:

- The transfer in flight is ended without ``pready``. The register access it
  started happens whole or not at all. Traffic goes on.
- An access that starts in the first clk_apb cycle after ``rst_apb_n`` rises
  is served normally.

Both together: the core reset's rules hold, and the first APB access after
both have ended and the last init is out is served normally.

Where requests meet
-------------------

================================================= ==================================================
Case                                              Outcome
================================================= ==================================================
Several members write one line at once            each is decided in turn in the line's slice, in
                                                  the order the slice takes them; the sum's rounding
                                                  follows that order; exactly one completes it
Same member, same line, next round early          retry until round r has completed
Line misses in a full set                         retry; the line takes the reservation if it may
Completion with both output queue lines taken     retry; the line takes the reservation if it may
A way or queue line frees while a reservation     kept for the reserved line; another line takes
is held                                           it only when a second one is free
Lines on both links of one slice                  taken whole and alternately; order between links
                                                  is free
Lines of several ports to one slice               the central arbiter grants links; every line is
                                                  taken, in any order
Both egress ports                                 independent; order between them is free
A source's credits                                8 over all ports; the ninth line is error
Two statuses for one credit port in one cycle     queued; both leave, in any order
APB access during a core reset                    PSLVERR at once, no effect
APB reset during a transfer                       the register access is whole or absent
Window disabled with lines in flight              those lines get their statuses; the sweep
                                                  follows; BUSY falls only after the window's
                                                  reduced lines have left
Register write while the window is enabled        PSLVERR, no effect
================================================= ==================================================
