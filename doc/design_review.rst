Design review
=============

The plan was read against the requirements for faults in ordinary operation,
at limits, errors and mode changes, and against its budgets, by readers who
had no part in it. Each row gives a failing case that was shown, its
severity, the fix now in the plan, and the test or run that covers it. Rows
R1 to R15 come from the first reading, rows S1 to S5 from a second reading of
the plan, row L1 from the layout, which changed the plan, rows C1 to C6
from a reading of the changed plan, rows L2 to L5 from the closure of
A0's layout, rows B1 and B2 from the first build of B0, rows R16 to R21
from the reading of the plan to rework the top for release 1.1, rows
L6 and L7 from that rework, rows R22 to R26 from the reading of the plan
for release 2.0, rows W1 to W7 from the release 2.0 rework, rows F1 to F4
from four faults seen at the pins of that rework, and rows R27 to R31 from
the reading of the plan that mends them.

.. list-table::
   :header-rows: 1
   :widths: 5 32 8 30 25

   * - Row
     - Failing case
     - Severity
     - Fix, or reason for none
     - Covered by
   * - R1
     - Members that start a window at lines far apart fill every set and
       livelock on retries. A member that sends round r+1 of a line while
       round r is retried mixes both rounds.
     - high
     - Sender rules 1 (common order, same first line) and 2 (next round only
       after the last came back absorbed). The testbench's senders keep and
       assert them.
     - message model (deadlock, round order, rule 2 counterexample); bench
       ``slice`` (full set, next round early) and ``random`` (hot sets)
   * - R2
     - A window disabled with a half-reduced line keeps the entry, and the
       next job completes it with stale sums.
     - high
     - Disabling a window sweeps its entries out of every slice and counts
       them in FREED. Base, size and mask writes are refused while the window
       is enabled or busy.
     - bench ``windows`` (disable with open lines, re-enable, writes while
       enabled)
   * - R3
     - A beat out of order, or a source that stops mid-line, is found after
       beat 0 was decided in the slice.
     - high
     - Every line on a link has four beats; a broken line is filled with
       abort beats after a gap of 8 cycles. The slice commits at beat 3 and
       has a one-entry tag bypass for the next line.
     - pipeline model (commit, bypass, abort); bench ``protocol`` (every
       abort kind, gaps of 8 and 9)
   * - R4
     - A core reset alone in mid-traffic keeps ready high for the
       synchronizer's cycles, and the credits of lines in flight never come
       back.
     - high
     - Ready falls within three edges of the pin; after the clear sweep every
       credit port sends init for every source; the APB side answers PSLVERR
       while the core is in reset.
     - bench ``reset_core`` and ``reset_min``
   * - R5
     - B0 restitches scan in a new placement, so its scan netlists differ
       from A0's.
     - medium
     - B0 starts from A0's netlists with no swap, stitch or reordering:
       the slice from the stitched one, the top from the finished one
       without its layout cells.
     - B0's frozen and equivalence checks (``top-b0-1``, ``own-b0-1``)
   * - R6
     - Two completing lines in a row while the egress merge serves other
       slices find a one-line output queue full, and a line is lost.
     - high
     - Two-line output queue reserved at the decision; a completion that finds
       none is retried unchanged.
     - message model (output queue order); bench ``slice`` (completions
       back to back with egress held)
   * - R7
     - Three ports' lines to one slice overrun a port without a buffer while
       the grant returns from 400 um away.
     - high
     - Central arbitration beside the ingress units from queue credits, and a
       two-line buffer per ingress port.
     - bench ``slice`` (four and three ports into one slice)
   * - R8
     - With uniform targets the plan gives about 98% of the port rate, 87% in
       lockstep and 77% at four lanes.
     - medium
     - Two-line ingress buffers with lookahead, eight lanes, and a named
       workload behind the 54 GB/s figure.
     - bench ``workload`` (ingress_gbps) and ``rates`` (lockstep_gbps,
       two_member_gbps)
   * - R9
     - Four credits per source leave too little slack in the credit loop.
     - medium
     - Eight credits per source.
     - bench ``rates`` (one_per_port_gbps)
   * - R10
     - Under 5% OCV at SS the slice skew and the block insertion exceed their
       limits when the nominal tree uses the whole budget.
     - medium
     - Nominal budgets of 55 ps (slice) and 50 ps (block) skew and 565 ps
       insertion, measured with OCV by the project's own scripts.
     - clock tree run and skew scripts (not yet built)
   * - R11
     - Every member's element is -0, but an allocating line adds +0 and the
       output is +0.
     - low
     - The allocating operand is -0.
     - bench ``arith`` (all -0 lanes)
   * - R12
     - A one-member window matches both allocate and complete; in table order
       it never completes.
     - low
     - The decision table checks completion first.
     - bench ``arith`` and ``slice`` (one-member window)
   * - R13
     - The egress merges need the window bases along the spine, and the spine
       track count was raw.
     - low
     - Copies of the bases at each merge through a register write bus; the
       spine width is set by global route.
     - top placement runs (runs/top_placement.rst); global route not yet
       judged
   * - R14
     - The top comes to 25,000 to 30,000 cells against the estimate of 19,000.
     - low
     - The planned size is corrected at the first synthesis.
     - runs/first_synthesis.rst; the plan's Size section
   * - R15
     - Gated registers cleared by a synchronous reset keep their value when
       the gate is closed in reset; logic a stage is nearer 900 ps than
       1,010 ps.
     - low
     - The reset joins the gate enable; the budget table uses 900 ps.
     - bench ``reset_core`` and ``reset_min``; placed timing in runs/
   * - S1
     - Windows 0 and 1 share members A and B. A writes window 0 first and B
       writes window 1 first. Every line stays open, the sets fill, and each
       further line is retried for good.
     - high
     - Sender rule 3: windows that share a member are reduced one after the
       other.
     - message model (two windows, rule 3 counterexample); bench
       ``windows`` (two windows sharing members)
   * - S2
     - A line that passed the window match waits in an ingress buffer while
       its window is disabled and swept. It then allocates an entry that
       survives the sweep and spoils the next job.
     - high
     - The tracker counts each window's lines in flight; the slices sweep only
       when that count is zero. The slice ports carry sweep request, window,
       done and count.
     - message model (disable with a line in flight); bench ``windows``
       (a stream across a disable)
   * - S3
     - A reduced line waits for egress while its window is disabled and its
       base rewritten, and leaves with the new base.
     - high
     - BUSY falls, and base writes are allowed, only when no output queue,
       merge buffer or egress register holds a line of the window.
     - message model (BUSY with a waiting line); bench ``windows`` (a
       reduced line held at egress while disabled)
   * - S4
     - The asynchronously asserted reset synchronizer drives ready and valid
       outputs between clock edges into the running crossbar.
     - high
     - Assertion is synchronized too; handshake outputs come from registers
       of their own domain. The delay is counted in the minimum reset length.
     - bench ``reset_core`` and ``reset_min``; the outputs are registers
       in the RTL. The bench samples outputs at falling edges only, so a
       change between edges is not observed by simulation.
   * - S5
     - A one-member window completes on a miss, adds SRAM data from an
       undefined way, and may free another line's entry.
     - high
     - A completing miss has its own row: -0 operand, the contribution is the
       result, no tag or sum write. The mux gives -0 on every miss.
     - pipeline model (completing miss); bench ``arith`` (a one-member miss
       completes) and ``slice`` (one-member miss in a full set)
   * - L1
     - The top synthesizes to about 55,000 cells, and at the planned 44 to
       50 um spine its global route overflows by 19,000 tracks beside the
       ingress pins, where the window registers fan out to four ingress
       units.
     - high
     - The spine grows to 70.2 um (260 rows), derived from the worst
       column's track demand at 85% fill, and the top's outline becomes
       3.22:1 instead of about 4:1.
     - top global route runs (runs/top_route.rst)
   * - C1
     - Lines dropped for a late beat, and lines with abort beats, take a
       status credit and send no status; after four of them the slice takes
       no line until a core reset.
     - high
     - Already built: such a line gives its credit back inside the slice.
       doc/slice.rst now states it.
     - bench ``slice`` (squash case) and ``protocol`` (aborts), followed by
       normal traffic in the same runs
   * - C2
     - A dropped line followed at once by another line and a replay reads
       one bank in three cycles in a row, so a parked write cannot drain.
     - medium
     - Already built: the slot in which a late beat is found issues nothing,
       which keeps reads of a bank two cycles apart. The plan now says so,
       and the sum store's assertions check it in every run.
     - bench ``random`` and ``slice`` (gaps on both links) with the sum
       store's assertions
   * - C3
     - floorplan.rst still builds the 50 um spine that does not route.
     - medium
     - The flow and floorplan.rst take the wider spine.
     - top global route run
   * - C4
     - At the fixed width of eight slices a 4:1 outline leaves a spine of
       about 18 um; the routable 70.2 um spine gives 3.22:1.
     - medium
     - Recorded as a departure from the requirements' "about 4:1", with its
       reason, for the block owner to accept before the outline is frozen.
     - runs/top_route.rst; README targets table
   * - C5
     - A reset fall inside the first synchronizer stage's sampling window
       clears the outputs at the fourth edge, not the third.
     - low
     - The interface now allows the fourth edge in that case.
     - none in simulation (a simulator cannot show it)
   * - C6
     - A 58-bit stored limit wraps for a window at the top of the address
       space, and its lines answer error.
     - low
     - The limit is stored in 59 bits; the interface now states it.
     - not yet in the bench (listed in tb/README.rst)
   * - L2
     - The locked outline of 3.8:1 leaves a spine of 107 rows, where the
       top's cells stand at 71% of the free area, the window match path
       misses by 343 ps after placement and the global route overflows by
       534,706 tracks.
     - high
     - None in A0. The slices now leave M6 to the top, and trials from 107
       to 235 rows still overflow in the middle of the spine on M2 and M4.
       The 260-row spine stays, and both outline goals are pending.
     - runs/top_outline.rst
   * - L3
     - The top's drop analysis takes each slice's power into one node at
       the slice's centre. With M7 at a 10.8 um pitch that node was fed
       through the V6 cuts of the nearest crossings alone, and the drop
       there was 1.008% against the top's 1.0%.
     - medium
     - The M7 straps are at a 5.4 um pitch, which doubles the cuts onto
       every slice pin.
     - sign-off ir check of the top
   * - L4
     - With M6 open over the slices, the top's own M6 straps ran across
       them onto the slices' pins, and the finished top had 154,364 V6
       cut-spacing markers on the supply nets.
     - high
     - Obstructions over the slices hold the top's M6 straps back while
       the grid is drawn and are removed after it.
     - the finishing stage's DRC report (0 markers since)
   * - L5
     - The slice's view gives its insertion for an ideal edge at the clock
       pin. Behind a shared tree net (48 ps edge) the slice's registers
       came 15 ps later in the flat timing than the view says, and the
       estimated arrival at a slice pin was 10 to 16 ps under the routed
       one, so the block's skew stayed over 100 ps.
     - medium
     - Open. Balancing each pin against the view by candidate tree nets
       and buffer sizes brought the estimate within 13 ps, but the routed
       block still measured 106 ps. Sizing on the routed wires came to
       103.0 ps once the touched tree nets were routed again, and swaps
       between LVT and RVT to 102.1 ps (runs/a0_closure.rst). The slices
       driven from far leaf buffers (u_slice0, u_slice7) set the latest
       arrival.
     - own check clock-tree (block_skew pending)
   * - B1
     - B0 placed its pins by name from A0's pin file, and every slice pin
       came out 1 nm deeper than A0's, so the slice pins of B0 no longer
       matched A0's views at the top.
     - high
     - B0's pin stage copies A0's pin shapes from A0's pin stage
       (flow/pins.tcl).
     - sign-off frozen check (pins) of mre_slice-b0 and mre_top-b0; own
       check pin-freeze and its self-test on a moved pin
   * - B2
     - B0's timing repair rebuilt cones of logic (1,196 registers whose
       fan-in differed from A0's), so B0's netlist was no longer A0's
       frozen scan netlist.
     - high
     - B0's sessions let the repairs size, buffer and clone only
       (the router's keep-logic setting, tools/pnr_procs.tcl).
     - sign-off frozen check (logic); own check equivalence (eqcheck, B0
       against A0 at both levels)
   * - R16
     - The merges' line for each slice is removed as storage that repeats
       the slice's output queue. With egress held, or two slices of one half
       completing together, a slice starts a line on the credit that it
       holds from reset and sends four beats with no ready, and the beats
       are lost.
     - high
     - The merges keep one line for each slice. It is the storage behind
       the slice's credit, not a copy.
     - bench ``slice`` (completions back to back with egress held),
       ``random`` (egress backpressure); unchanged RTL
   * - R17
     - The ingress units are spread along the south edge with their window
       compares. Each unit reads the whole window table (1,072 bits), which
       then crosses the middle of a 107-row spine, and the chained credit
       check stretches the match path that already misses by 343 ps.
     - high
     - Only the pins, port registers and slot storage may spread. The match
       and the credit check stay central, and the table does not travel.
     - trial out-3 (runs/top_outline.rst): with the pins spread, the
       compares followed their ports and global route lost 180 ps and 23%
       more tracks. Not kept.
   * - R18
     - The link registers are sized from the testbench's need. The
       testbench cannot see them, so they go, and the far slices' link
       inputs are driven from 400 um away, about 380 ps against the
       slice's 200 ps input budget.
     - high
     - The link registers stay as they are.
     - unchanged RTL; sign-off slack of the top (the slice views' link
       input arcs), row L6
   * - R19
     - Register polarity is changed in the one synthesis script that serves
       both levels. The slice is synthesized again and its signed-off
       netlist changes, for about 6% of the top's cell area, and the
       sign-off's equivalence checks do not list complemented registers.
     - medium
     - For the top alone, only where ``equiv`` and ``rtl`` still prove it,
       tried on the netlist before any layout, and judged by area and nets.
     - synthesis trials of the top (runs/top_outline.rst): with register
       names kept nothing changes, and each form that stores complements
       fails the sign-off's register check. The polarity rule stays.
   * - R20
     - Block skew is attacked by a faster trunk. Only about 120 ps of the
       top's tree lies below the branch point, so a faster trunk gains 2 to
       3 ps of the 5.9 ps needed.
     - medium
     - The closing figure is the spread of the slice pins' arrivals, with a
       leaf buffer at each slice pin from a balanced level of the tree; a
       slice tree of lower insertion is the other lever.
     - own check clock-tree at both corners in both modes; trials cts-6 to
       cts-9 (runs/a0_closure.rst)
   * - R21
     - The bases' copies at the merges are removed as duplicates, and 464
       wires run along the spine again (row R13).
     - low
     - The copies stay.
     - unchanged RTL
   * - L6
     - The placer pulls every link's registers toward the middle of the
       spine: in release 1.0 slice 0's lie 60 to 360 um east of its link
       pins and slice 7's 60 to 280 um west of its, not under the slice as
       the floorplan says, and the spine's ends stay empty. The link inputs
       then carry up to 360 um of wire against a budget derived for 50 um.
     - low
     - None in the layout. Sign-off times these paths on the routed wires
       against the slice views' input arcs and finds them met (top setup
       +95.7 ps in release 1.0). Held under their pins by a placement
       region, the registers took their selects along and the broadcast
       buses to the spine's ends, and the global route got worse (trial
       out-4). doc/floorplan.rst now says where they are.
     - sign-off slack of the top; trial out-4 (runs/top_outline.rst)
   * - L7
     - The own clock-tree check read insertion and skew in the slow
       functional session alone. The fast corner and shift mode were
       checked for clock slew only.
     - low
     - The check reads insertion and skew, against the same limits, at both
       corners in both modes.
     - own check clock-tree, four sessions
   * - R22
     - The egress skid holds one line. With two-member windows the next
       grant goes out while beats 1 to 3 of the line before are still in
       the slice, the merge register and the egress register, and if
       ``egN_ready`` falls then, seven beats need room where six fit.
       Waiting for a whole free line instead costs one or two cycles a
       line, about 43.5 GB/s.
     - high
     - The merge grants a line only into a free skid slot of two (eight
       beats), and a slot stays taken from the grant until the line's beat
       3 is in the egress output register, so the grant counts every beat
       in flight. The next grant goes out four cycles after the one before.
     - bench ``rates`` (two-member windows 54.32 GB/s against 53.27);
       message model ``messages``, ``messages_skid`` and the counterexample
       ``messages_flight``; assertions in the merge (beat order, beat into a
       granted slot, no beat onto a full place)
   * - R23
     - The broadcast buses run on M6 over the slices with their repeaters in
       the spine. Each branch to a slice pin crosses the slice's south edge
       on M7, about 700 for four buses and 165 line outputs, and a repeater
       a wire every second slice adds about 720, about 140% of the 1,130
       free M7 tracks over a slice.
     - high
     - Repeaters stand in the channel rows at each bit's own height, locked,
       and the long nets are kept from the repairs. The link selects stay in
       the top, and a slice's two links alternate bit by bit along its edge
       so that a bus bit comes down once. The trial on release 1.1's netlist
       still counted 916 to 1,164 crossings a slice against about 1,110,
       because the launch trunks rose over the middle slices. The release
       2.0 flow launches each port's buses from a buffer under the slice
       nearest its pins, locked below that slice's selects, so the rise is
       also that slice's way down: 800 to 1,014 crossings a slice against
       1,106 free after the reserve.
     - trials wires-1 to wires-5 (runs/wires.rst); the count from the plan
       (runs/rework.rst); global routes top20-1 to top20-12
       (runs/top_2_0.rst); detailed routing not yet run
   * - R24
     - The outline goals are derived again after the slice widens by 1 um
       at 50%: the row grows to 877.7 um, and the top at 3.8:1 is
       202,700 um2, above the locked 199,100. That relaxes a locked goal.
     - medium
     - Every locked goal stays. The slice's outline is fixed at release
       1.1's 99.684 x 197.640 um in the settings, and its new logic is paid
       for inside it. The first synthesis of the new slice has 19,400 cells
       against 19,751, 49.9% at the floorplan.
     - slice floorplan log; own check utilization on the new slice layout,
       not yet run
   * - R25
     - One-line ingress buffers are judged by 54.0 GB/s alone, though the
       rates run also has a floor for lockstep (46.89 GB/s), which the
       buffers' lookahead sets.
     - medium
     - One-line buffers only if every run of the testbench passes. A trial
       with one slot a port failed the ``slice`` run on its watchdog: with
       four and then three ports on one slice, the port that asks through
       the fresh-line path wins every time, and two ports never get a
       link. The two fixes tried cut lockstep to 39.5 GB/s. The buffers keep
       two lines.
     - bench, all twelve runs, on the trial RTL (runs/rework.rst)
   * - R26
     - The budget's 8,000 top flops leave out the ingress buffers' and the
       skids' share.
     - low
     - The plan gives 10,000 to 12,000 flops and 30,000 to 37,000 cells. The
       first synthesis gave 12,960 flops and 46,659 cells, and the cause of
       the difference was found in the netlist (the links' selects and the
       ingress units' logic). doc/plan.rst (Size) now gives these counts.
     - first synthesis of release 2.0 (runs/rework.rst)
   * - W1
     - ``core_ready`` rises at the end of the slices' clear, and the APB side
       sees it 20 to 30 ns later through its synchronizer, so an access that
       starts as the init statuses begin can still be refused with PSLVERR,
       where the interface says that it waits and is served. Release 1.1's
       RTL fails ``reset_core`` this way on seeds 7, 12, 15, 20, 30 and 31;
       release 2.0's request and grant moved the init statuses so that the
       testbench's own seed 3 failed.
     - medium
     - ``core_ready`` rises from a fixed count 17 cycles after the register
       block leaves reset, 21 cycles before the first init reaches the
       credit pins, since the slices' clear takes a fixed time. An access
       that starts before the init statuses still waits for the end of the
       clear.
     - bench ``reset_core`` (seed 3) and ``reset_min``; ``reset_core`` seeds
       3 to 60 and ``reset_min`` seeds 10 to 25 run once on the new RTL
       with no APB error
   * - W2
     - A one-member window's line can leave egress before its completing
       status reaches the credit port, when a burst of statuses waits in
       the tracker. The testbench then reports a line that no member
       completed. Release 1.1 fails so on ``reset_core`` seeds 17, 35 and 36
       and ``reset_min`` seed 17, and release 2.0 on ``reset_core`` seed 30.
       None of the twelve runs of the testbench meets it.
     - low
     - None yet. Open.
     - \-
   * - W3
     - A port that asks for a slice through the ingress unit's fresh-line
       path asks one cycle ahead of the others, so it can take a slice's
       links every time and starve the other ports of that slice. The
       one-line trial showed it (row R25); with two-line buffers no run of
       the testbench meets it.
     - low
     - None yet. Open.
     - \-
   * - W4
     - The tree stage's balancing of late clock gates used ``level`` as its
       loop index, the name that the slice clock balance after it reads to
       tell the top from the slice. Where any gate was more than 10 ps late,
       the top's slice clock pins got no buffers and were left unbalanced,
       without an error. It happened in six of the release 2.0 top's twelve
       trial placements; release 1.1's tree met no such gate.
     - medium
     - The loop index is renamed. The slice pins' latest registers span
       5.9 ps in top20-12.
     - top20-12 (runs/top_2_0.rst); own check clock-tree on the routed top,
       not yet run
   * - W5
     - The place stage took each slice's clock pin early by the view's
       insertion, although the timer already applies the view's clock tree
       path while the clocks are ideal. Every link read 284 ps short, and
       placement repaired the links instead of the top's own paths.
     - medium
     - The stage no longer sets a latency on the slice clock pins. The
       placed WNS of top20-7, which also split the base copies' write bus,
       was +30.0 ps against -200.9 ps in top20-6.
     - top20-6 and top20-7 (runs/top_2_0.rst)
   * - W6
     - With the long wires over the slices, the spine's middle still
       overflows at the locked outline (28,521 tracks in top20-12), where
       the register block's window table runs to the window match of all
       four ports, which sit at both ends of the middle third.
     - high
     - Each pair of ingress units matches against its own copy of the
       window table, loaded over the register write bus. The enables still
       come from the register block. An assertion checks that an enabled
       window's copy equals the table. The first route then converges to
       898 tracks and the flow's route leaves 1,084, none in the middle.
     - testbench, all twelve runs, mutants and coverage; top20-13
       (runs/top_2_0.rst); the 1,084 tracks left are open
   * - W7
     - At 185 rows the top's detailed routing stopped at once, because none
       of the eight slices' ``clk_core`` pins (M5) had an access point.
     - high
     - Not a height effect: the slice pins lie on the slice's own tracks,
       and place_macro had moved the slices onto the M3 grid of their
       link pins, so ``clk_core`` met the top's M5 tracks in slice 4
       alone. The slices now stand on a common multiple of the site width
       and the M3 and M5 pitches (0.432 um), and the macro stage checks
       every slice pin against its tracks.
     - top20-16 to top20-25 (runs/top_2_0_route.rst), routed at 185 rows
       and, as a trial, at 107
   * - F1
     - Two members that keep sender rules 1 to 4 deadlock: member 0 sends
       16 lines of one set with 8 outstanding, the first four fill the
       ways and the rest are retried; member 1 completes the first four;
       member 0 resends its latest refused lines first and they take the
       four ways; member 1's next line misses in the full set, and it
       resends that line before any new one for ever.
     - high
     - Sender rule 5: a source keeps at most one open line of a window in
       each slice and set, open until a send of it comes back absorbed or
       error or the window is disabled. Each member's absorbed lines of a
       set are then a prefix of the window's lines there.
     - bench ``slice`` and ``+test=deadlock`` (two members on two ports
       each); the same case with ``+sender_rules=4`` deadlocks on the old
       and the mended RTL; message model: ``messages_rule5``
       (counterexample of rules 1 to 4), ``messages_open``,
       ``messages_sets`` and the other runs with rule 5
   * - F2
     - A refused line loses the freed output queue line, or the freed way
       of its set, to another window's stream every time, when its resend
       period is in phase with the frees: a completion was refused for the
       whole 23,600 cycles of a stream, and a first contribution for 15 of
       24 resend periods.
     - high
     - One reservation per slice: a line refused for a full set or a full
       output queue keeps the next way of its set, or the next queue line,
       that frees. A source that held it while another was refused sits
       out one turn. It is released when its line is taken, by a sweep of
       its window and by a core reset.
     - bench ``slice`` and ``+test=starvation``, every resend period, worst
       wait 71 cycles; message model: the reservation never blocks a set or
       the output queue for good (``messages_member``, ``messages_pair``
       and their two-line runs)
   * - F3
     - A sweep held its slice from its start until the swept window's
       reduced lines had left egress, so with that egress held every port
       stalled behind the slice (ready low for over 2,000 cycles) and other
       windows' lines got no status.
     - high
     - The slice holds only while it clears, drains, reads and frees, and
       decides lines again while the sweep waits for egress.
     - bench ``windows`` and ``+test=sweep``
   * - F4
     - An APB read that met the start of a core reset ended OKAY with 0:
       the register block cleared its response fields on the reset edge
       while the APB side still saw the old acknowledge through its
       synchronizer.
     - high
     - The response fields carry no reset and hold from the acknowledge
       until the next request is taken. The crossing reasons and the SDC
       comment say when each handshake field is loaded and held.
     - bench ``reset_min`` and ``+test=apb_reset``, a core reset at every
       0.5 ns of a read of ID, a read of MASK and a write
   * - R27
     - With the first form of rule 5 (one resend at a time, earliest first,
       no new line of the window while one is refused), a member's later
       lines of one set, sent on another port, are decided before its
       earlier one and fill the set; the earlier line is refused, and the
       other member, who may send no new line, never completes them.
     - high
     - Rule 5 as in F1: a source never has two lines of one set in flight,
       so the slice decides each member's lines of a set in order.
     - bench ``+test=deadlock``, each member on two ports
   * - R28
     - With the first form of rule 5 and the slice's one reservation held
       for another set, lines that a member had in flight when its retry
       came back take the ways that its refused line needs.
     - high
     - Rule 5 as in F1: no later line of the same set can be in flight. An
       aborted line stays open too (``messages_abort``).
     - message model: ``messages_race`` and ``messages_abort``
       (counterexamples), the runs with rule 5 pass
   * - R29
     - With the first form of rule 5 the reservation can be held by a later
       line that its source may not resend before an earlier one, so the
       kept queue line waits for nobody and the earlier line races the
       stream again.
     - high
     - Rule 5 as in F1: a source may resend any open line at any time.
     - bench ``+test=starvation``
   * - R30
     - A line refused in a window that is then disabled stays refused under
       the first form of rule 5, so its source never sends a new line of
       that window after it is enabled again.
     - medium
     - A line is no longer open once a send of it comes back error or its
       window is disabled.
     - the bench's senders close a line answered error; no run disables a
       window while one of its lines is refused and then enables it again
   * - R31
     - A second window's sweep still waits for the first window's reduced
       lines to leave a held egress, because a slice ends its sweep only
       when its output queue holds no line of the window. The second
       window's stale entries meanwhile fill sets and refuse other windows'
       lines there.
     - medium
     - None yet. Open: the slice would end its sweep at the free step and
       the top would track each window's lines in the output queues for
       BUSY.
     - none
