Slice ports
===========

``mre_slice`` is hardened once and placed eight times (``u_slice0`` to
``u_slice7``). Every pin is on its south edge and synchronous to
``clk_core``. The slice receives whole lines on two links, decides each line
at its beat 3, sends reduced lines to its egress merge and statuses to the
credit tracker. Every output is driven from a register.

Ports
-----

``L`` is 0 or 1.

================ ===== ===== ========================================================
Port             Dir   Bits  Meaning
================ ===== ===== ========================================================
clk_core         in    1     core clock
rst_core_n       in    1     synchronous reset, active low, from the top's reset pipeline
lkL_valid        in    1     link beat valid
lkL_data         in    128   eight BF16 elements
lkL_source       in    4     source of the line
lkL_beat         in    2     beat number
lkL_set          in    5     set of the line
lkL_tag          in    26    tag of the line (window offset bits 33:8)
lkL_window       in    3     window of the line
lkL_mask         in    16    member mask of the window
lkL_port         in    2     ingress port of the line
lkL_txid         in    4     txid of the line
lkL_abort        in    1     this beat fills the slot of an aborted line
lkL_credit       out   1     one line slot of input queue L freed
so_valid         out   1     reduced line beat valid
so_data          out   128   eight BF16 elements
so_beat          out   2     beat number
so_set           out   5     set of the line
so_tag           out   26    tag of the line
so_window        out   3     window of the line
so_req           out   1     one request for each line reserved in the output queue
so_grant         in    1     one line granted the half's line bus
st_valid         out   1     one status
st_port          out   2     ingress port of the line
st_source        out   4     source of the line
st_txid          out   4     txid of the line
st_retry         out   1     1 retry, 0 absorbed
st_window        out   3     window of the line
st_credit        in    1     one status slot returned by the credit tracker
sw_req           in    1     one-cycle request to sweep a window
sw_window        in    3     window to sweep, valid with sw_req
sw_done          out   1     one-cycle end of a sweep, or of the clear after reset
sw_count         out   8     entries freed by the sweep, valid with sw_done
scan_en          in    1     scan shift enable
test_mode        in    1     test mode
scan_in          in    8     scan chain inputs
scan_out         out   8     scan chain outputs, 0 unless test_mode is 1
================ ===== ===== ========================================================

Links
-----

A link carries whole lines: beats 0 to 3 in order, each with the line's full
header. Cycles with ``valid`` low may stand between the beats of a line, up to
the ingress unit's gap limit. A line whose ingress unit found it broken
carries ``abort`` on its remaining beats, with their own beat numbers. Such a
line changes nothing in the slice and gets no status from it.

The slice starts a line as soon as beat 0 is in its queue. If a later beat
has not arrived when the pipeline needs it, the beats already issued are
dropped, nothing is changed, and the line is issued again once all four beats
are queued. The slot in which the missing beat is found issues nothing. Only
lines with gaps pay for this.

Each link feeds an input queue of two lines, whose registers take the link
at the slice's pins. The link comes from the top's broadcast buses through
two 4:1 selects, without a register, so most of the cycle belongs to the
top (a 750 ps input budget). After reset the top holds two credits for each
link, spends one when it sends beat 0 of a line, and gets it back with each
``lkL_credit`` pulse. The slice takes whole lines alternately from its two
queues.

Line output
-----------

A line of the output queue is reserved at the decision, and the slice pulses
``so_req`` once for it in the next cycle. The egress merge of the slice's
half answers each request with one ``so_grant`` pulse, no earlier than the
third cycle after the request, when beat 0 of the line is written. The slice
counts the grants that it has not used (at most two) and sends its lines in
queue order, each as four beats on consecutive cycles, from the cycle in
which the grant arrives or the one after the line before it.

The top ORs the line outputs of the four slices of a half onto one bus, so
every ``so_`` output except ``so_req`` is 0 in each cycle in which the slice
sends no beat, from reset on. Only the granted slice sends.

Status
------

The slice sends one status for each line that it decides, absorbed or retry,
as a one-cycle ``st_valid`` pulse. It holds four credits after reset and gets
one back with each ``st_credit`` pulse. A line takes its credit when it
enters the pipeline, about five cycles before its status leaves, so four
credits are needed to keep one line every four cycles over the return path
through the top. A line that is dropped for a late beat, or that carries
abort beats, gives its credit back inside the slice, since it sends no
status. The slice takes no new line from its
queues while the statuses of the lines already in its pipeline could find no
room.

Sweeps
------

After ``rst_core_n`` rises the slice clears the valid bits of its 32 sets and
then pulses ``sw_done`` once with ``sw_count`` 0.

The top pulses ``sw_req`` only after every line of ``sw_window`` that passed
the window match has its status, and never while an earlier sweep is still
running. The slice then stops taking lines, lets the lines in its pipeline
finish, frees every valid entry of that window in its 32 sets and releases a
reservation of the window. It takes lines again from then on, about 66
cycles after the request, while it waits until its output queue holds no
line of the window, and then pulses ``sw_done`` with the count of entries it
freed. The input queues keep taking beats during a sweep.
