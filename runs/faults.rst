Faults at the pins of the release 2.0 RTL
=========================================

Four faults of 2db947e were seen at the block's pins: two members that keep
sender rules 1 to 4 deadlock in one set, a refused line can lose its place
to another window's stream for as long as the stream lasts, a sweep holds
its slice while the swept window's lines wait for a held egress, and an APB
read that meets the start of a core reset ends OKAY with 0. This note gives
each fault's cause and mend, the testbench cases before and after, the
model runs, and the slice layouts and sign-offs that followed. The top's
layout of the same RTL is in runs/top_2_0_route.rst.

Causes and mends
----------------

- Deadlock. A set can fill with lines that one member reaches only after a
  line that needs a free way of that set, and rules 1 to 4 let that member
  send the line first for ever. Rule 5 now holds each source to one open
  line of a window in each slice and set (Interface of mre_top, Sender
  rules). A first form of rule 5 (one resend at a time, earliest first, no
  new line while one is refused) was read against the plan before any
  layout and still deadlocked: a member's later lines of a set, on another
  port, were decided before its earlier one (design review R27 to R30).
  The message model then showed that an aborted line must stay open too
  (``messages_abort``).
- Starvation. A freed way or output queue line went to whichever line was
  decided next. Each slice now holds one reservation, which keeps the next
  freed way of a set, or the next queue line, for a line that was refused
  for want of it. A source that held it while another source was refused
  sits out one turn. Two reservations, one of each kind, put the slice at
  50.50% on its scan netlist, which would have put B0 above 52.5%; the
  shared one gives 50.34%.
- Sweep. ``mre_lookup`` held the slice from a sweep's start to its end,
  through the wait for the window's lines to leave the output queue. It now
  holds only while it clears, drains, reads and frees.
- APB read. The register block cleared its response fields on the core
  reset's first edge, while the APB side still saw the old acknowledge for
  up to two clk_apb cycles. The fields now carry no reset.

Testbench cases
---------------

Each case runs inside an existing run (the sign-off takes twelve runs at
most) and alone (tb/README.rst). Before is 2db947e's RTL with the new bench;
after is 5632e59's RTL, which the later commits do not change.

=========================== ===================================================== =====================
Case                        2db947e                                               After
=========================== ===================================================== =====================
deadlock, rule 5 senders    passes (the mend is the rule)                         passes
deadlock,                   6 of 16 lines reduced in 2,000 cycles,                the same, by design
``+sender_rules=4``         "deadlock in one set"
starvation, output queue    refused for 493 cycles (30 retries) at a resend       worst wait 71 cycles
                            period of 3                                           of 200 allowed
starvation, set             refused until the stream ends for 15 of 24 periods    within the bound
sweep behind held egress    no status for window 0's lines to slice 2; ports 0    passes
                            to 2 wait over 2,800 cycles for ready; member 0 has
                            44 of 512 lines absorbed
APB access at a core reset  39 of 121 reads of ID and 40 of 121 reads of MASK     every access OKAY with
                            end OKAY with 0                                       its value, or PSLVERR
=========================== ===================================================== =====================

The bench's figures on the mended RTL (``bench-f``, commit 81ae554): 54.41
GB/s, lockstep 47.85, two-member 54.26, one per port 54.42, latency 15
cycles, all twelve runs passing. Over seeds 10 to 41 of the rates run, the
two-member figure fell below its floor of 53.27 GB/s for seed 37 (51.26) on
the mended RTL and for seeds 27 (51.18) and 30 (50.96) on 2db947e's RTL,
both with the senders of rule 5; the run's own seed gives 54.26 and 54.32.
An earlier form of the bench drew each phase's starts again from the seed,
which raised the figure at the run's own seed under the first form of rule
5; that change was taken out, and the figure above is from the draw that the
run always made.

Message model
-------------

``make model`` runs 16 passing runs and 9 counterexample runs (doc/models.rst).
``messages_rule5`` is the three-line case of the old rules: member A's L0 is
absorbed, L1 and L2 are retried, member B completes L0, A's resend of L2
takes the way, and B resends L1 for ever. The runs with rule 5 pass with
three lines in a set of one way, with a line open in each of two sets, with
two rounds, with an aborted line and with a second window on other sources
that competes for the set or the output queue. They also pass with the
reservation left out, so the reservation serves only the starvation, which
the model cannot show, having no cycles.

Slice layouts
-------------

The slice's RTL change is the reservation and the sweep's hold. The slice
took the top's allowance of six single tracks of global-route overflow
(B0 left two), and B0's first placement holds the scan-in pins off their
nets, as A0's first placement never saw the chains. Before that, B0 took
5,862 hold buffers against A0's 4,217 (3,326 on scan-in pins against 1,965),
and its routed utilization read 56.106% against its goal of at most 56%
(``s22-1``); after it, 4,878 hold buffers and a cell area of 4,201.9 um2.

======== ===== ========= ======= ====== ============ ======================
Run      Rev   Commit    Setup   Hold   Cell area    Sign-off
======== ===== ========= ======= ====== ============ ======================
s22-1    A0    d611339   +12.5   +11.9  4,192.2 um2  28 pass, record open
s22-1    B0    d611339   +21.2   +12.0  4,320.8 um2  fail: goals (56.106%)
s22-2    A0    8de75db   +12.5   +11.9  4,192.2 um2  28 pass, record renewed
s22-2    B0    8de75db   +17.5   +12.5  4,201.9 um2  SIGNOFF PASS (29)
======== ===== ========= ======= ====== ============ ======================

``s22-2`` ran with ``--record`` and renewed the slices' rows of
runs/signoff.csv. A0's run ended in SIGNOFF FAIL on its record check alone,
because the pending row for A0's record had nothing left to hold; the row
is gone. Excerpts:

.. code-block:: text

   PASS  mutants      2 of 2 items passed, 1385 s
   FAIL  record       0 of 1 items passed, 0 s
           fail pending/*: nothing fails under the pending row mre_slice-a0:record: remove the row
   SIGNOFF FAIL mre_slice-a0 (not signed off): 28 passed; failed: record

   N/A   record       17 figures were written to runs/signoff.csv, not compared
   SIGNOFF PASS mre_slice-b0: 29 passed; not applicable: antenna, rebuilt, levels, faults, record

The link inputs of B0's slice are now held to the 750 ps of A0 and the SDC
(signoff/mre_slice-b0.toml), and B0's slack check passed with them in both
runs. A0's utilization on the scan netlist is 50.34% and B0's 52.42%.

The A0 top
----------

The top's layout of this RTL at the locked outline is recorded in
runs/top_2_0_route.rst (``top20-26`` to ``top20-32``). Its first whole
sign-off, ``top-a0-1`` on 154323c, read setup -7.1 ps at SS on two endpoints
where the flow's routed repair had read +1.5 ps, from ingress 1's
``launch_beat[1]`` to the arbiter's ``link_free[15]``, and its power and IR
checks found no slice report where the top's configuration looks for it.
The run was stopped there. The routed repair now aims 15 ps above zero on
the top (258a29a): the flow ends at +16.7 ps and hold +10.4 ps, and the
sign-off's slack and electrical checks read +6.4 ps and +6.3 ps.

``top-a0-2`` is the whole run on that layout, with the slices' own runs in
place:

.. code-block:: text

   PASS  slack        36 of 36 items passed, 1200 s
   PASS  power        4 of 4 items passed, 1290 s
   PASS  gatesim      24 of 24 items passed, 1365 s
   FAIL  ir           0 of 2 items passed, 1564 s
           fail drop/VDD: 1.6075 % (at most 1), 10.1 mV at bus_repeater_5_369 (651.78, 72.09)
           fail drop/VSS: 1.5844 % (at most 1), 9.98 mV at bus_repeater_5_366 (651.78, 71.82)

The run ended in SIGNOFF FAIL with 27 checks passed (DRC on 401 of 2,001
windows, LVS, routing, goals at 3.80:1 and 198,885 um2, mutants, coverage
and the bench among them) and two failed: ir, and levels, because the A0
slice's own run had judged the GDS that the slice's flow wrote before the
top's build wrote the same layout again. Its figures are in
runs/signoff.csv (``--record``).

The drop is worst at the repeaters of channel 5. The top's rails hang from
0.09 um M3 straps since the spine's overflow was cleared by moving them
off M5, and the channel rows reach the M6 straps through them alone;
release 1.1's top read 0.53%. The miss is on the pending list, and no fix
was tried in this run.

What was not run
----------------

- The deadlock case with three or more members, and the reservation's turn
  rule with three or more sources streaming into one slice, are not in the
  bench. With the first form of rule 5 and three to six streams into one
  output queue, a refused line waited 421 to 1,097 cycles; this was not run
  again with rule 5 as it stands.
- No run disables a window while one of its lines is refused and enables it
  again.
