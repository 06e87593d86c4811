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
statuses, and its egress path at the level of beats. A decision takes one
step, so the model checks the protocol and not the timing. It contains:

- two sources, both members of two windows, each source on its own ingress
  port and link;
- the credit check at the top (2 credits per source), the window match and the
  abort, which returns error while the broken line still goes to the slice;
- one slice with one set of one way, two input queues of two lines taken
  alternately, and the decision table of Interface of mre_top (Decision in the
  slice);
- the output queue of two lines, reserved at the decision, which is the only
  storage of a reduced line until it is granted;
- request and grant, in which a completing line raises one request, the merge
  counts the slice's pending requests (0 to 2) and answers each with one
  grant, and the slice counts its grants and sends the line at the head of its
  queue as four beats, the line leaving the queue with the last one;
- the egress merge as a merge register, a skid of six beats and the egress
  output register, with the rule for the grant given below;
- statuses absorbed, retry, error and init, returned in any order;
- the window disable with its drain, the slice sweep and the wait for egress,
  at any time, with lines of the window in flight;
- a core reset at any time, which clears the engine and its egress path,
  disables the windows and sends init to every source, after which the
  sources start their reduction again;
- senders that keep rules 1 to 4 of Interface of mre_top (Sender rules), or
  break one of them when a constant says so.

The merge grants a line only when the skid has room for its four beats
besides every beat that is already in the skid or granted and not yet in it.
It may grant the next line while the current one arrives, and it may hold a
grant back for any time, which stands for the other slices of the half. Each
beat moves from the slice to the merge register, into the skid and on to the
egress register in steps of its own, in any order against the rest of the
engine. The egress register sends its beat in any step, so ``egN_ready`` can
be low for any time and rise again at any time. The merge register passes a
beat on in every cycle whether the skid has room or not, so the model lets
the slice send only into an empty merge register and checks the room when the
skid takes the beat.

The input queues and their credits are modelled on whole lines. The top sends
a line only while the slice queue has room, which is the queue credit that the
top keeps for each queue, and the credit comes back in the step in which the
slice takes the line. Without link registers, a line reaches the queue
registers straight from the broadcast bus. That changes the cycle in which it
arrives and the credit's round trip, but not what the model sees, so the
credit and queue part of the model did not change.

A message that the receiver does not expect stops the run: a status for a txid
that is not outstanding, a second status for one txid, a status beside init,
a line dropped for want of a credit, a request beyond the two lines of the
output queue, a grant for which the slice holds no requested line, and a beat
that reaches a full skid. The model checks these properties:

- at most one entry per line;
- every contribution is added once, into a line of its own round;
- the rounds of a line are reduced, and leave egress, in order;
- the lines of the slice leave egress in the order of its output queue, and
  the beats of a line leave in order with no beat of another line between
  them;
- when the senders have finished and no disable cut the job, every
  contribution was absorbed and every round of every line left egress once;
- a swept window holds no entry, and BUSY never falls while a line of the
  window is in the output queue (granted or not), the merge register, the
  skid or the egress register;
- from every state, a state in which every line has its status can be reached,
  and so can the end of the reduction (Rumur's liveness, which also covers
  deadlock and livelock on retries and a merge that can never grant).

Rule 1 constrains only the first send of each line. A retried line can go
again at any later time, before or after lines that follow it. We run both
senders: the free one, and one that sends every retried line again before any
new line.

Because the merge counts every granted beat, the skid's size does not decide
whether a beat can be lost. ``messages_skid`` passes with a skid of four beats,
one line, and a skid of three beats fails the liveness check, since no line can
ever be granted. The six beats of the plan cover the grant and ``egN_ready``
round trip, so that a port can send a beat in every cycle. That is a matter of
timing, which the model does not check.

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
messages                 2 lines of window 0 and 1 line of window  1,267,148   81 s
                         1, one round, abort, disable, core reset,
                         skid of 6 beats
messages_resend          as messages, retried lines go first       1,037,347   65 s
messages_skid            as messages, skid of 4 beats              1,165,284   65 s
messages_rounds          2 lines, 2 rounds, window 0 only, abort,  2,277,297   121 s
                         egress in halves
messages_rounds_resend   as messages_rounds, retried lines first   2,205,621   115 s
messages_rounds_credit   as messages_rounds, one credit            170,796     7 s
pipeline                 4 lines, 2 ways, 1 set                    3,689,537   57 s
======================== ========================================= =========== ==========

From a clean ``build/model/`` the target takes about 10 minutes, 8.5 of them
in the checks and the rest in the C compiler.

What the cuts leave out:

- The message model is split in two. With two lines of two rounds, window 1,
  the disable and the reset together it had 9.9 million states, and its
  liveness check did not end in 10 minutes. Two rounds with the disable alone
  took 263 s. So rounds above one are not checked together with the disable,
  the core reset or a second window.
- The rounds runs move a line on the egress path as two halves, with a skid
  of three halves. With four beats ``messages_rounds`` had 6.0 million
  states and took 349 s.
- The message model has one disable per run, so a second window disabled
  while the first one sweeps is not checked.
- The pipeline model has one set, so a bypass entry of another set is not
  checked. With five lines it ran past 5 minutes, so it stops at four, which
  is enough for allocate, complete, allocate again and hit on one way.
- The message model has one slice, so the merge never chooses between
  slices and a half's bus never carries two slices' beats. The other slices
  appear only as grants held back.
- The message model has no cycles. It does not check that the grant is back
  by cycle 12, that the beats of a line follow each other on consecutive
  cycles, that two granted lines never overlap on the bus, or that six beats
  keep a port busy in every cycle.
- Leaving the skid out of the BUSY condition went unnoticed in a trial run.
  The egress register loads as soon as it is empty, and rule 3 keeps the
  windows apart on the egress path, so a beat of the window in the skid
  always stands behind one in the egress register. Leaving out the merge
  register or the egress register stopped the run on the BUSY check.
- Neither model has the arithmetic, the BF16 rounding or the top's link
  arbitration.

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
    gone to the merge register. BUSY waits for the output queue, the merge
    register, the skid and the egress register.
12. The egress merge grants a line only when its skid has room for the line's
    four beats besides every beat already in the skid or granted and not yet
    in it.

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

The run has one line of two rounds. With two lines, the any-order queue
first breaks the model's queue order check, which is stricter than the
interface, before two rounds of one line can meet in the queue.

Skid counted without the beats in flight (``messages_flight``, the grant
counts only the skid, error "beat lost in a full skid"):

- Inputs: hold ``egN_ready`` low. A and B send L and then M, two lines of one
  slice, so that both complete a few cycles apart. Then raise ``egN_ready``. A
  second case takes L and M in two slices of the same half.
- Observed with the count off: the merge grants both lines while the skid is
  empty. Beat 0 of L goes to the egress register, and the other seven beats
  reach a skid of six, so one is lost.
- Expected: the merge grants M only when the skid has room for it next to L's
  beats. When ``egN_ready`` rises, L and then M leave whole, each as beats 0
  to 3 in order.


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
