Protocol models
===============

We check the line protocol and the slice pipeline with two Murphi models
before the RTL is final. ``make model`` generates each model with Rumur,
compiles it and runs it in ``build/model/``. The target runs outside CI and
fails when a model that should pass finds an error, or when a counterexample
run does not stop on its expected error. Every run uses two threads.

Message model
-------------

``model/murphi/messages.m`` holds the engine at the level of whole lines and
statuses. A decision takes one step, so the model checks the protocol and not
the timing. It contains:

- two sources, both members of two windows, each source on its own ingress
  port and link;
- the credit check at the top (2 credits per source), the window match and the
  abort, which returns error while the broken line still goes to the slice;
- one slice with one set of one way, two input queues of two lines taken
  alternately, and the decision table of Interface of mre_top (Decision in the
  slice);
- the output queue of two lines, reserved at the decision, and one egress
  register that may hold a line for any time;
- statuses absorbed, retry, error and init, returned in any order;
- the window disable with its drain, the slice sweep and the wait for egress,
  at any time, with lines of the window in flight;
- a core reset at any time, which clears the engine, disables the windows and
  sends init to every source, after which the sources start their reduction
  again;
- senders that keep rules 1 to 4 of Interface of mre_top (Sender rules), or
  break one of them when a constant says so.

A message that the receiver does not expect stops the run: a status for a txid
that is not outstanding, a second status for one txid, a status beside init,
and a line dropped for want of a credit. The model checks these properties:

- at most one entry per line;
- every contribution is added once, into a line of its own round;
- the rounds of a line are reduced, and leave egress, in order;
- when the senders have finished and no disable cut the job, every
  contribution was absorbed and every round of every line left egress once;
- a swept window holds no entry, and BUSY never falls while a reduced line of
  the window waits for egress;
- from every state, a state in which every line has its status can be reached,
  and so can the end of the reduction (Rumur's liveness, which also covers
  deadlock and livelock on retries).

Rule 1 constrains only the first send of each line. A retried line can go
again at any later time, before or after lines that follow it. We run both
senders: the free one, and one that sends every retried line again before any
new line.

Pipeline model
--------------

``model/murphi/pipeline.m`` is the slice pipeline cycle by cycle, as the
architecture plan gives it (Pipeline, Banks and Memories). One rule is one
clock cycle. It contains:

- the stages from the tag read (S0) to the write stage (S6), with the decision
  at beat 0 in S1, the sum read in S1, the operand mux in S2, three adder
  stages and the write and output queue in S6;
- four tag words (two ways, one set) and the sum SRAM as two banks, picked by
  beat[0] and addressed by {way, beat[1]};
- the commit when beat 3 is in S1 without an abort, and the one-entry tag
  bypass;
- the operand mux: -0 for an allocating line and for the completing miss, else
  the newest matching sum in the write stage or the write buffer, else the SRAM
  read data;
- the two-entry write buffer per bank, in which writes yield to reads;
- the output queue of two lines, reserved at the decision, drained at any
  time;
- aborted lines, retried lines, and line 3, which belongs to a one-member
  window and so completes on a miss with no tag or sum write.

A sum is held as the set of contributions in it, named by line and by use of
the line (a ghost generation that changes when the line completes). The
operand of every read must be exactly the sum of the contributions in the
entry's bitmap, from the entry's own use. A sum SRAM word that was never
written is undefined, so reading it is an error. Every reduced line must hold
every member once. The model also stops on a write buffer overflow, a sum or
output beat in S6 before its line has committed, and a commit while the last
tag write still waits in the bypass.

Each run feeds four lines from any source to any line, with one idle cycle
allowed inside a line, two idle cycles between lines and one aborted line. The
input side is a free choice of the next line, which covers every order in
which the two input queues can be taken.

Results
-------

The passing runs, from ``build/model/``:

======================== ========================================= =========== ==========
Run                      Configuration                             States      Time
======================== ========================================= =========== ==========
messages                 2 lines of window 0 and 1 line of window  205,352     9 s
                         1, one round, abort, disable, core reset
messages_resend          as messages, retried lines go first       173,149     7 s
messages_rounds          2 lines, 2 rounds, window 0 only, abort   372,943     20 s
messages_rounds_resend   as messages_rounds, retried lines first   362,785     20 s
messages_rounds_credit   as messages_rounds, one credit            27,984      1 s
pipeline                 4 lines, 2 ways, 1 set                    3,689,537   66 s
======================== ========================================= =========== ==========

From a clean ``build/model/`` the target takes about 3 minutes, 2 of them in
the checks and the rest in the C compiler.

What the cuts leave out:

- The message model is split in two. With two lines of two rounds, window 1,
  the disable and the reset together it had 9.9 million states, and its
  liveness check did not end in 10 minutes. Two rounds with the disable alone
  took 263 s. So rounds above one are not checked together with the disable,
  the core reset or a second window.
- The message model has one disable per run, so a second window disabled
  while the first one sweeps is not checked.
- The pipeline model has one set, so a bypass entry of another set is not
  checked. With five lines it ran past 5 minutes, so it stops at four, which
  is enough for allocate, complete, allocate again and hit on one way.
- Neither model has the arithmetic, the BF16 rounding, the top's link
  arbitration or the egress merge of several slices.

Findings
--------

Three findings change the RTL, and each one has a counterexample run below.

- The output queue must leave in decision order. With the egress held, both
  rounds of one line can wait in the output queue together, and if the queue
  can send either one first, the line's round 1 leaves before round 0, so the
  receivers keep the older sum. Interface of mre_top (Egress) says that lines
  leave in any order. It must add that two reduced lines of one address leave
  in the order of their rounds.
- The slice must never let a sum of an uncommitted line reach S6. Beat 0 is
  in S6 five cycles after its decision, and beat 3 is decided three cycles
  after beat 0 plus every idle cycle inside the line. With two idle cycles
  inside a line the commit is no earlier than beat 0's write, and with more it
  comes later, so an aborted line could already have written a sum. The links
  may carry gaps up to the ingress unit's gap limit of 8 cycles, and the input
  queue cuts through when empty. The slice must either start a line only when
  no more than one idle cycle can follow inside it (for example once beat 3 is
  in the queue, which costs up to 3 cycles of latency against the spare 2), or
  hold the sum writes and output beats of a line until it commits. The
  specification must state which, and the model passes with one idle cycle
  inside a line.
- The operand mux must take from S6 only a sum that will be written, that is
  a beat of a committed, absorbing or allocating line. A beat of an aborted or
  completing line in S6 carries the same address, and taking its sum adds the
  aborted contribution to the next line.

The model also confirms these points of the architecture plan:

- The tag macros are single-port, so a tag write cannot be in the cycle of the
  next line's lookup, which is the cycle of the commit. The committed word
  waits in the bypass for the next cycle without a lookup, and the lookup uses
  the bypass word for that way. A lookup comes at most every four cycles, so
  the word is written before the next commit.
- Two write buffer entries per bank are enough. No run overflowed them, with
  idle cycles between and inside lines.
- The operand mux never needed the adder stages. With one idle cycle inside a
  line, a sum is in S6 or the write buffer when the next line's same beat is in
  S2.
- With rules 1 to 4 kept, every reduction finishes and no line waits for
  another, with one way, credits of one or two, and either order of resends.

Rules for the specification
---------------------------

We had to decide these points, where the specification is silent. Each must be
stated as a rule:

1. Rule 1 fixes the order in which a source first sends the lines. A retried
   line may be sent again at any later time, before or after lines that come
   after it.
2. A source that aborted a line itself sends it again like a retried line.
   Error for a line that was sent whole means that the line is dropped, and
   the source sends no more lines of that window until the software restarts
   the job.
3. For rule 3, a window whose job was cut by a disable counts as reduced once
   its BUSY has fallen.
4. After init every source starts the window's reduction again from its first
   line and round 0. The software enables the windows only after the last
   init.
5. The output queue is first in, first out, and the egress merge takes each
   slice's lines in the order in which the slice sends them.
6. No sum write and no output beat of a line happens before the line commits,
   for every gap that the gap limit allows inside a line.
7. A line that is aborted releases the output queue line that its decision
   reserved.
8. The operand mux forwards a sum from S6 or the write buffer only when it
   will be written. Completing, retried and aborted lines never match.
9. The tag word of a commit waits in the bypass until a cycle without a
   lookup, and every lookup of the same set and way takes the bypass word.
10. The top sends ``sw_req`` for one window at a time. A window disabled while
    another sweeps waits for that sweep's ``sw_done``.
11. A line counts as held by the slice's output queue until its last beat has
    been taken by the egress merge, so that no line of a disabled window is
    between the two when BUSY falls.

Counterexamples as testbench cases
----------------------------------

Each case below is a run of ``make model`` that must fail with the error named.
Lines L, X0 to X3 share one slice and set (for example window offsets 0x000,
0x101, 0x202, 0x303 and 0x404, which all hash to index 0). A and B are the two
members of a window.

Round sent early (``messages_rule2``, rule 2 off, error "contributions of two
rounds in one line"):

- Inputs: the set is full of open entries (in the model, one way holds line
  X0 with A's contribution). A sends L round 0 and gets retry. A sends L round
  1 without waiting. B completes X0, so a way is free, and A's round 1 takes
  it. B then sends L round 0.
- Observed with the rule off: B's round 0 completes A's round 1, and every
  status is absorbed.
- Expected with the rule kept: A holds round 1 until round 0 came back
  absorbed. L leaves twice, first with A and B of round 0, then with round 1.
  The testbench's sender check must flag the early send.

Windows not one after the other (``messages_rule3``, rule 3 off, one credit,
retried lines sent first, liveness "reduction finishes" violated):

- Inputs: windows W0 and W1 both have members A and B, and their lines L (W0)
  and M (W1) share the set. B starts with W1 and allocates M (the model has one
  way, at the top level B fills all four ways with W1 lines). A sends L.
- Observed with the rule off: A's L is retried for ever because the set is
  full, and B's M entries wait for A, which never reaches W1.
- Expected with the rule kept: nobody sends to W1 before every reduced line of
  W0 has left egress, and both windows finish.

Output queue out of order (``messages_outq``, any-order output queue, error
"rounds of a line leave egress out of order"):

- Inputs: hold ``egN_ready`` low. A and B send L round 0, then L round 1. Both
  complete, so both reduced lines of L wait in the output queue.
- Expected: when ``egN_ready`` rises, L leaves with the round 0 sum and then
  with the round 1 sum.

Idle cycles inside a line (``pipeline_bubbles``, two idle cycles allowed inside
a line, error "sum reaches the write stage before its line commits"):

- Inputs: A sends beat 0 of L, holds ``valid`` low for 2 cycles (and, in a
  second case, for 3 and for 8 cycles), then sends beat 1, beat 2 and a beat 3
  with a wrong beat number, so the line is aborted. A then sends L whole, and B
  sends L whole.
- Expected: the aborted line gets error and changes nothing. L leaves once
  with the sum of A's and B's whole contributions only. The same gaps in a
  line that is not aborted give the normal result.

Forwarding from an aborted line (``pipeline_match``, the mux takes any beat in
S6, error "sum misses or repeats a contribution"):

- Inputs: A sends L and it is absorbed. B sends L with beat 3 aborted (its
  decision was to complete), and at once sends L whole again on the same port.
- Expected: the first line of B gets error and the second absorbed. L leaves
  once with A's and B's contributions, B's added once.
