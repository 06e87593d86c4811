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
  port and link (some runs add sources of window 1 alone, given below);
- the credit check at the top (2 credits per source), the window match and the
  abort, which returns error while the broken line still goes to the slice;
- one slice with one set of one way (two sets in the runs named for sets),
  an input queue of two lines per source taken in turn, and the decision
  table of Interface of mre_top (Decision in the slice) with the slice's one
  reservation and its turn rule;
- the output queue of two lines, reserved at the decision, which is the only
  storage of a reduced line until it is granted;
- request and grant, in which a completing line raises one request, the merge
  counts the slice's pending requests (0 to 2) and answers each with one
  grant, and the slice counts its grants and sends the line at the head of its
  queue as four beats, the line leaving the queue with the last one;
- the egress merge as a merge register, a skid of six beats and the egress
  output register, with the rule for the grant given below;
- statuses absorbed, retry, error and init, returned in any order;
- the window disable with its drain, the slice sweep, which frees the
  window's entries and releases the reservation if its line is of the
  window, and the wait for egress, at any time, with lines of the window in
  flight. The slice takes and decides lines of other windows while the sweep
  waits for egress;
- a core reset at any time, which clears the engine, its reservation and its
  egress path, disables the windows and sends init to every source, after
  which the sources start their reduction again;
- senders that keep rules 1 to 5 of Interface of mre_top (Sender rules), or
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

Rule 5 is kept per source, window and set. A line is open from its first
send until it comes back absorbed, or until an error drops the lines of its
window, and a source sends a line for the first time only when it has no open
line of that window in the line's set. Rule 1 fixes the order of first sends,
so a source whose next line falls in such a set sends no new line until that
one is closed, while its resends in other sets go on. A retried line stays
open and is sent again at any later time. An aborted line is sent again like
a retried one, so it stays open. A source may wait any number of steps before
it resends, which covers a member that is slow to come back. The runs named
for sets have two sets of one way, and line l is in set l mod 2, so with five
lines set 0 holds L0, L2 and L4 and a source can have one line open in each
set.

Rule 5 as it was first given is kept for the counterexample runs. With it, a
source sends no line of a window for the first time while one is refused, and
resends its refused lines one at a time, the earliest first. Lines that were
outstanding when the retry came back are still decided, so a source can have
two open lines in a set.

The slice holds one reservation for both ways and output queue lines. It
names one line, and so its window, set and tag, and records whether it keeps
a way or a queue line and which source's line took it. A refused line takes
it when it is free and the line's source is not excluded. A miss that finds
no way for it takes it for a way, and while it is held so for a line of the
same set another line allocates only when two ways are free. With one way
the set is then kept for the reserved line. A completion that finds no output
queue line for it takes it for a queue line, and while it is held so another
completion needs both output queue lines. The reservation is released when a
contribution to its line is absorbed or completes the line, when the sweep of
its window runs, and by a core reset.

The turn rule keeps one source from taking the reservation every time. A
line of another source that is refused for a way or a queue line while the
reservation is held, and is not the reserved line, marks it as waited for.
When the reserved line is absorbed or completes, the holder's source is then
excluded until a line of another source has taken the reservation. The sweep
of the reserved line's window and a core reset clear the mark and end the
exclusion.

Some runs add sources that are members of window 1 only, so that window 1
runs beside window 0 and competes for the slice. In the ``messages_member``
runs a third source is the one member of window 1, whose lines complete on a
miss and take output queue lines. In the ``messages_pair`` runs a third and a
fourth source are the two members of window 1, whose line needs a way of the
set. Every source has its own input queue in these runs, and the queues are
taken in turn.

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
- a swept window, or any window after a core reset, holds no reservation
  and leaves no source excluded;
- from every state, a state in which every line has its status can be reached,
  and so can the end of the reduction (Rumur's liveness, which also covers
  deadlock and livelock on retries and a merge that can never grant).

The runs from before rule 5 keep their senders, which keep rules 1 to 4
only. The free one sends a retried line again at any later time, before or
after lines that follow it, and the other sends every retried line again
before any new line. These runs check that the reservation keeps every
property whatever the order of resends. The runs added with rule 5 have
senders that keep it.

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
messages                 2 lines of window 0 and 1 line of window  1,631,776   93 s
                         1, one round, abort, disable, core reset,
                         skid of 6 beats, senders of rules 1 to 4
messages_resend          as messages, retried lines go first       1,339,855   97 s
messages_skid            as messages, skid of 4 beats              1,529,912   93 s
messages_rounds          2 lines, 2 rounds, window 0 only, abort,  7,209,097   353 s
                         egress in halves, senders of rules 1 to 4
messages_rounds_resend   as messages_rounds, retried lines first   6,958,479   366 s
messages_rounds_credit   as messages_rounds, one credit            469,104     18 s
messages_open            as messages, senders of rule 5            182,131     13 s
messages_rounds_open     as messages_rounds, senders of rule 5     72,726      4 s
messages_sets            5 lines in 2 sets, window 0 only, rule 5, 2,720,135   163 s
                         no abort, disable or reset, egress in
                         halves
messages_sets_abort      3 lines in 2 sets, window 0 only, rule 5, 283,093     10 s
                         abort, egress in halves
messages_sets_disable    3 lines in 2 sets, window 0 only, rule 5, 784,599     34 s
                         disable, core reset, egress in halves
messages_member          as messages_open, window 1 has a third    1,356,855   85 s
                         source alone, egress in halves
messages_member_lines    as messages_member with 2 lines of window 1,990,969   154 s
                         1, no abort
messages_pair            1 line of window 0 and 1 line of window   927,516     51 s
                         1, which has a third and a fourth source,
                         abort, disable, core reset, rule 5,
                         egress in halves
messages_pair_lines      as messages_pair with 2 lines of window   2,719,240   196 s
                         0, no abort
pipeline                 4 lines, 2 ways, 1 set                    3,689,537   57 s
======================== ========================================= =========== ==========

The counterexample runs, each described below:

==================== ============================================== =========== ========
Run                  Stops on                                       States      Time
==================== ============================================== =========== ========
messages_rule2       contributions of two rounds in one line        824         0 s
messages_rule3       reduction finishes (liveness)                  106         0 s
messages_outq        rounds of a line leave egress out of order     2,737       0 s
messages_flight      beat lost in a full skid                       177,537     1 s
messages_rule5       reduction finishes (liveness)                  764,693     31 s
messages_race        reduction finishes (liveness)                  1,523,295   96 s
messages_abort       reduction finishes (liveness)                  9,170       1 s
pipeline_bubbles     sum reaches the write stage before its line    9,974       0 s
                     commits
pipeline_match       sum misses or repeats a contribution           172,584     3 s
==================== ============================================== =========== ========

A run that stops on an invariant or an assertion stops wherever one of its
two threads first meets the error, so its count of states changes from run to
run. A liveness check is made only once every state has been explored.

From a clean ``build/model/`` the target takes about 37 minutes, 35 of them
in the checks and the rest in the C compiler. With ``make -j4`` it takes
about 10 minutes on eight threads. The times above are from ``make -j4``
runs, the two rounds runs from runs of their own.

What the cuts leave out:

- The message model is split in two. With two lines of two rounds, window 1,
  the abort, the disable and the reset together, and the egress in halves,
  it ran past 5 minutes and had explored more than 21 million states. Two
  rounds with the disable alone and no abort had 9.1 million states, and its
  liveness check did not end in 5 minutes. So rounds above one are not
  checked together with the disable, the core reset or a second window.
- The rounds runs move a line on the egress path as two halves, with a skid
  of three halves. Even so, with the reservation ``messages_rounds`` has 7.2
  million states and takes 353 s, most of it in the liveness check, and
  ``messages_rounds_resend`` 366 s, past the five minutes that every other
  run keeps to. They keep the abort that they checked before the
  reservation came. Without it both orders of resends reach the same
  985,463 states in under a minute. With four beats and no abort
  ``messages_rounds`` had 2.6 million states and took 133 s.
- The message model has one disable per run, so a second window disabled
  while the first one sweeps is not checked.
- Every set has one way, so the rule that another line needs two free ways
  while the reservation keeps a way of the set is checked only in the form it
  takes with one way, where the set is kept for the reserved line. A
  reservation held for a line of the other set, which leaves the set's last
  way to any line, is checked only in the runs named for sets.
- Only the runs named for sets have two sets, and each one leaves something
  out. ``messages_sets`` has three lines in set 0 and two in set 1 but no
  abort, disable or reset. With the abort it ran past 5 minutes (more than 20
  million states). The other two have three lines, so two in set 0, and
  either the abort or the disable and the reset. All three together had 6.2
  million states and took 265 s, close to the limit of 5 minutes.
- The runs with a third or fourth source move a line on the egress path in
  halves. ``messages_member`` took 239 s with four beats, and
  ``messages_pair`` with two lines of window 0 and four beats ran past 5
  minutes (more than 17 million states). ``messages_member_lines`` with the
  abort had 10.7 million states and ran past 5 minutes, so the runs with two
  lines of a window have no abort.
- The model has no cycles, so a resend in phase with the drain of the output
  queue or of a set cannot be told from any other order of steps. The model
  checks that the reservation never blocks a set or the output queue for
  good, but not how soon a refused line gets its place. A line that is
  refused while the reservation is held for another line has no place kept
  for it, only the wait mark, and how long that can last while another
  window streams is a matter of timing for the testbench. For the same
  reason no run needs the turn rule. With the exclusion left out, every run
  that reaches the wait mark passed as well.
- The wait mark is reached only in the runs with two rounds, in
  ``messages_sets`` and in the two runs with two lines of a window besides
  window 0 (``messages_member_lines`` and ``messages_pair_lines``). In the
  other runs no line of another source can be refused while the reservation
  is held for a different line. Of these runs, only the last two have the
  disable and the core reset. A sweep that left the exclusion in place
  stopped both of them on the check that a swept window holds no
  reservation, within a hundred thousand states. Without that check both
  passed, since an exclusion also ends when another source takes the
  reservation.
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
- Leaving the release of the reservation out of the sweep, or out of the
  core reset, stopped ``messages_open`` within two thousand states on the
  check that a swept window holds no reservation. Without that check both
  trials stopped on the liveness check, since the stale reservation keeps the
  one way from every other line.
- Leaving the skid out of the BUSY condition went unnoticed in a trial run.
  The egress register loads as soon as it is empty, and rule 3 keeps the
  windows apart on the egress path, so a beat of the window in the skid
  always stands behind one in the egress register. Leaving out the merge
  register or the egress register stopped the run on the BUSY check.
- Neither model has the arithmetic, the BF16 rounding or the top's link
  arbitration.

Findings
--------

Each finding below changes the RTL or the specification and has a
counterexample run, described in the last section.

- Senders that keep rules 1 to 4 can deadlock, as the fault at the pins
  showed. Three lines of one way are enough (``messages_rule5``): a member
  resends a later line ahead of an earlier one, the later line takes the
  freed way, and the other member resends the earlier line for ever.
- Rule 5 must hold a source to one open line of a window in each set. As
  first given, it stopped every new line of the window while one was
  refused and sent the earliest refused line first. Lines that were
  outstanding when the retry came back were still decided, so a source could
  have two open lines in a set, and its later line could take the way that
  the earlier one needed. The reservation covered the first such line, but
  not a second line refused while it was held for another
  (``messages_race``), nor an aborted line. With one open line per set every
  run passes, and it also passes without the reservation (``messages_sets``
  with it left out, 745,879 states). The reservation and its turn rule are
  there for the resend in phase with another window's stream, which the
  model cannot show, and the model checks that the reservation never blocks
  a set or the output queue for good.
- An aborted line must stay open until it is absorbed. If its error closes
  it and the source sends it again later as a new line, the source's next
  line of the same set can take the way first, and the two members then wait
  for each other (``messages_abort``). Interface of mre_top (Sender rules)
  now keeps an aborted line open under rule 5, and the source sends it again
  like a retried line.
- The output queue must leave in decision order. With the egress held, both
  rounds of one line can wait in the output queue together, and if the queue
  can send either one first, the line's round 1 leaves before round 0, so the
  receivers keep the older sum. Interface of mre_top (Egress) now states that
  two reduced lines of one address leave in the order of their rounds.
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
- With rule 5 kept and the slice's one reservation with its turn rule,
  every reduction finishes with three lines in a set of one way and a line
  open in each of two sets, with two rounds, with an aborted line, and with
  a second window that competes for the output queue or for the set while a
  refused member is slow to resend. The sweep and the core reset release the
  reservation and end an exclusion, and the reservation never blocks the set
  or the output queue for good.

Rules for the specification
---------------------------

We had to decide these points, where the specification is silent. Each must be
stated as a rule:

1. Rule 1 fixes the order in which a source first sends the lines. A
   retried line stays open under rule 5 and may be sent again at any later
   time, before or after lines of other sets.
2. A source that aborted a line itself sends it again like a retried line,
   so the line stays open under rule 5.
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
13. The reservation is released when a contribution to its line is absorbed
    or completes the line, when the sweep of its window runs in the slice,
    and by a core reset. The sweep and the reset also clear the wait mark
    and end an exclusion. The slice decides lines of other windows while a
    sweep waits for its window's lines to leave the output queue.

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

In the next three cases L0, L1 and L2 share one slice and set, in that
common order, and L0.0 and L0.1 are rounds 0 and 1 of L0. The model's set has
one way. At the top level the same cases need four lines to fill the set's
four ways.

Refused lines resent in any order (``messages_rule5``, senders of rules 1 to 4
that resend refused lines before any new line but in any order, no
reservation, liveness "reduction finishes" violated):

- Inputs: A sends L0, L1 and L2, with L1 and L2 outstanding together. L0 is
  absorbed and fills the set, and L1 and L2 are retried. A resends both. B
  completes L0, so the way is free, and A's resend of L2 takes it.
- Observed with rule 5 off: B sends L1, which is retried, and B resends it for
  ever, since it sends no new line while L1 is refused. L2 waits for B, and L1
  waits for a free way.
- Expected with rule 5: A sends L1 only after L0 came back absorbed and L2
  only after L1, so L2 never takes the way ahead of L1, and both lines leave
  once.

Two open lines in a set (``messages_race``, two rounds, rule 5 as first given,
the reservation, liveness "reduction finishes" violated):

- Inputs: B sends L0.0 and L1.0. L0.0 takes the way, and L1.0 is retried and
  takes the reservation for a way. B sends L0.1 and resends L1.0. A completes
  L0.0, so the way is free and kept for L1.0. B's L0.1 is retried and neither
  takes nor marks the reservation, since B holds it, and B's L1.0 then takes
  the way and releases the reservation. B sends L1.1, which is retried as the
  next round early, and resends it, both before the retry of L0.1 has reached
  B. A completes L1.0, and B's resend of L1.1 takes the free way.
- Observed with rule 5 as first given: A's L0.1 is retried and takes the
  reservation for a way. A and B resend L0.1 for ever, and L1.1 waits for A.
- Expected with rule 5: B sends L1.0 only once L0.0 came back absorbed, and
  L1.1 only once L0.1 did, so both rounds of both lines leave once.

Aborted line closed by its error (``messages_abort``, rule 5 with an aborted
line closed and sent again later as a new line, liveness "reduction finishes"
violated):

- Inputs: A sends L0 with a broken beat, so it is aborted. B's L0 takes the
  way. A sends L1, which misses in the full set, is retried and takes the
  reservation for a way.
- Observed with the aborted line closed: L1 is now A's open line in the set,
  so A may not send L0 again. A and B resend L1 for ever, and L0 waits for A.
- Expected: A's L0 stays open, so A sends it again before L1. It completes
  L0, and L1 follows.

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
