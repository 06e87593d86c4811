-- SIZES
const
  SOURCES: 2;
  SETS: 1;                      -- line l is in set l % SETS
  WAYS: 1;
  CREDITS: 2;
  QUEUE: 2;                     -- lines per input queue
  OUTQ: 2;                      -- output queue lines
  BEATS: 4;                     -- beats per line on the egress path
  SKID: 6;                      -- egress skid, beats
  LINES0: 2;
  ROUNDS0: 1;
  WINDOW1: 1;                   -- window 1 takes part
  MEMBER1: 0;                   -- first member of window 1
  MEMBERS1: 2;
  LINES1: 1;
  ROUNDS1: 1;
  ROUNDS: 2;                    -- at least ROUNDS0 and ROUNDS1
  ABORTS: 1;
  DISABLES: 1;
  RESETS: 1;

-- SENDER RULES, RESERVATION AND OUTPUT ORDER
  RULE2: 1;                     -- round r+1 only after round r came back absorbed
  RULE3: 1;                     -- windows with shared members one after the other
  RULE5: 1;                     -- one open line of a window in each set
  FIRST_RULE5: 0;               -- rule 5 as first given: no new line while one is refused
  RESEND_ORDER: 1;              -- with the first rule 5, one resend at a time, earliest first
  ABORT_OPEN: 1;                -- an aborted line stays open, else it is sent again as a new line
  RESEND_FIRST: 0;              -- without rule 5, a retried line goes again before any new line
  RESERVATION: 1;
  OUTQ_FIFO: 1;                 -- output queue leaves in decision order
  COUNT_FLIGHT: 1;              -- grant counts the beats not yet in the skid

  ITEMS0: LINES0 * ROUNDS0;
  ITEMS: LINES0 * ROUNDS0 + WINDOW1 * LINES1 * ROUNDS1;
  LINES: LINES0 + LINES1;

type
  source_t: 0..SOURCES-1;
  window_t: 0..1;
  line_t: 0..LINES-1;
  round_t: 0..ROUNDS-1;
  rounds_t: 0..ROUNDS;
  item_t: 0..ITEMS-1;
  position_t: 0..ITEMS-1;
  txid_t: 0..CREDITS-1;
  set_t: 0..SETS-1;
  way_t: 0..WAYS-1;
  qslot_t: 0..QUEUE-1;
  qcount_t: 0..QUEUE;
  oslot_t: 0..OUTQ-1;
  ocount_t: 0..OUTQ;
  beat_t: 0..BEATS-1;
  kslot_t: 0..SKID-1;
  kcount_t: 0..SKID;
  flight_t: 0..OUTQ * BEATS + 1;
  order_t: 0..ITEMS;

  progress_t: enum { TODO, SENT, AGAIN, RESENT, ERRED, DONE, DROPPED };
  status_t: enum { NONE, ABSORBED, RETRY, REFUSED };
  control_t: enum { ENABLED, DRAIN, SWEEP, EGRESS, DISABLED };

  line_message_t: record
    source: source_t;
    txid: txid_t;
    item: item_t;
    aborted: boolean;
  end;

  link_t: record
    count: qcount_t;
    slot: array[qslot_t] of line_message_t;
  end;

  entry_t: record
    valid: boolean;
    line: line_t;
    bitmap: array[source_t] of boolean;
    round: round_t;             -- ghost, round of every contribution held
  end;

  reduced_t: record
    line: line_t;
    round: round_t;
  end;

  beat_message_t: record
    line: line_t;
    round: round_t;
    beat: beat_t;
  end;

  transaction_t: record
    valid: boolean;
    item: item_t;
    aborted: boolean;
  end;

  reservation_t: record
    held: boolean;
    queue: boolean;             -- keeps an output queue line, else a way
    line: line_t;
    window: window_t;           -- of the line, kept with the exclusion
    source: source_t;           -- holder, and after release the source kept out
    waiting: boolean;           -- a line of another source was refused meanwhile
    excluded: boolean;
  end;

var
-- SOURCES
  progress: array[source_t] of array[item_t] of progress_t;
  transaction: array[source_t] of array[txid_t] of transaction_t;

-- CREDIT PORTS
  status: array[source_t] of array[txid_t] of status_t;
  init: array[source_t] of boolean;

-- TOP
  ready: boolean;
  control: array[window_t] of control_t;
  link: array[source_t] of link_t;

-- SLICE
  turn: source_t;
  way: array[set_t] of array[way_t] of entry_t;
  outq_count: ocount_t;
  outq: array[oslot_t] of reduced_t;
  granted: ocount_t;
  sent: beat_t;                 -- beats of the head line sent
  reservation: reservation_t;

-- EGRESS MERGE
  requests: ocount_t;
  flight: flight_t;             -- granted beats not yet in the skid
  merge_valid: boolean;
  merge: beat_message_t;
  skid_count: kcount_t;
  skid: array[kslot_t] of beat_message_t;
  egress_valid: boolean;
  egress: beat_message_t;

-- GHOST
  added: array[source_t] of array[item_t] of boolean;
  reduced: array[line_t] of rounds_t;
  egressed: array[line_t] of rounds_t;
  place: array[line_t] of array[round_t] of order_t;   -- decision order
  out_beat: beat_t;             -- next beat on egress
  out_line: reduced_t;
  aborts_left: 0..ABORTS;
  disables_left: 0..DISABLES;
  resets_left: 0..RESETS;
  cut: boolean;                 -- a disable since the last reset voided work

-- MEMBERS AND ITEMS
-- Window 0 has sources 0 and 1. Window 1 has MEMBERS1 sources from MEMBER1.
function member(s: source_t; w: window_t): boolean;
begin
  if w = 0 then return s < 2; endif;
  return WINDOW1 = 1 & s >= MEMBER1 & s < MEMBER1 + MEMBERS1;
end;

function windows_share(): boolean;
begin
  return exists s: source_t do member(s, 0) & member(s, 1) end;
end;

function item_window(i: item_t): window_t;
begin
  if i < ITEMS0 then return 0; else return 1; endif;
end;

function item_round(i: item_t): round_t;
begin
  if i < ITEMS0 then return i / LINES0; else return (i - ITEMS0) / LINES1; endif;
end;

function item_line(i: item_t): line_t;
begin
  if i < ITEMS0 then return i % LINES0; else return LINES0 + (i - ITEMS0) % LINES1; endif;
end;

function line_window(l: line_t): window_t;
begin
  if l < LINES0 then return 0; else return 1; endif;
end;

function line_rounds(l: line_t): rounds_t;
begin
  if l < LINES0 then return ROUNDS0; else return WINDOW1 * ROUNDS1; endif;
end;

function set_of(l: line_t): set_t;
begin
  return l % SETS;
end;

function item_of(l: line_t; r: round_t): item_t;
begin
  if l < LINES0 then return r * LINES0 + l; else return ITEMS0 + r * LINES1 + l - LINES0; endif;
end;

function outq_holds(w: window_t): boolean;
begin
  for o: oslot_t do
    if o < outq_count then
      if line_window(outq[o].line) = w then return true; endif;
    endif;
  end;
  return false;
end;

function egress_holds(w: window_t): boolean;
begin
  if merge_valid then
    if line_window(merge.line) = w then return true; endif;
  endif;
  for k: kslot_t do
    if k < skid_count then
      if line_window(skid[k].line) = w then return true; endif;
    endif;
  end;
  if egress_valid then
    if line_window(egress.line) = w then return true; endif;
  endif;
  return false;
end;

function lines_out(): order_t;
var n: order_t;
begin
  n := 0;
  for l: line_t do n := n + egressed[l]; end;
  return n;
end;

function lines_reduced(): order_t;
var n: order_t;
begin
  n := 0;
  for l: line_t do n := n + reduced[l]; end;
  return n;
end;

-- Every source runs window 0 and then window 1. With rule 3 off, source 1
-- runs them the other way round.
function program(s: source_t; k: position_t): item_t;
begin
  if RULE3 = 0 & s = 1 then
    if k < ITEMS - ITEMS0 then return ITEMS0 + k; else return k - (ITEMS - ITEMS0); endif;
  endif;
  return k;
end;

-- SENDER RULES
function window_finished(w: window_t): boolean;
begin
  if control[w] = DRAIN | control[w] = SWEEP | control[w] = EGRESS then return false; endif;
  for s: source_t do
    for i: item_t do
      if item_window(i) = w & progress[s][i] != DONE & progress[s][i] != DROPPED then return false; endif;
    end;
  end;
  return !outq_holds(w) & !egress_holds(w);
end;

-- A line stays refused from its retry until a resend of it is absorbed.
function refused(s: source_t; w: window_t): boolean;
begin
  return exists i: item_t do
    item_window(i) = w & (progress[s][i] = AGAIN | progress[s][i] = RESENT)
  end;
end;

-- A line is open from its first send until it comes back absorbed or the
-- window's lines are dropped.
function open_in_set(s: source_t; w: window_t; e: set_t): boolean;
var p: progress_t;
begin
  for i: item_t do
    p := progress[s][i];
    if item_window(i) = w & set_of(item_line(i)) = e & (p = SENT | p = AGAIN | p = RESENT) then return true; endif;
  end;
  return false;
end;

function may_send(s: source_t; k: position_t): boolean;
var i: item_t; w: window_t; p: progress_t;
begin
  i := program(s, k);
  w := item_window(i);

  if progress[s][i] = ERRED then
    if RULE5 = 1 & open_in_set(s, w, set_of(item_line(i))) then return false; endif;
  elsif progress[s][i] = TODO then
    for j: position_t do
      if j < k & progress[s][program(s, j)] = TODO then return false; endif;
      if RESEND_FIRST = 1 & progress[s][program(s, j)] = AGAIN then return false; endif;
    end;
    if RULE5 = 1 then
      if FIRST_RULE5 = 1 then
        if refused(s, w) then return false; endif;
      elsif open_in_set(s, w, set_of(item_line(i))) then
        return false;
      endif;
    endif;
  elsif progress[s][i] = AGAIN then
    if RULE5 = 1 & FIRST_RULE5 = 1 & RESEND_ORDER = 1 then
      for j: position_t do
        p := progress[s][program(s, j)];
        if item_window(program(s, j)) = w & (p = RESENT | (j < k & p = AGAIN)) then return false; endif;
      end;
    endif;
  else
    return false;
  endif;

  if RULE2 = 1 & item_round(i) > 0 then
    if progress[s][item_of(item_line(i), item_round(i) - 1)] != DONE then return false; endif;
  endif;

  if RULE3 = 1 & w = 1 & windows_share() then
    if !window_finished(0) then return false; endif;
  endif;

  return true;
end;

function free_txid(s: source_t): boolean;
begin
  return exists t: txid_t do !transaction[s][t].valid end;
end;

-- TOP
function outstanding(s: source_t): 0..SOURCES * QUEUE;
var n: 0..SOURCES * QUEUE;
begin
  n := 0;
  for q: source_t do
    for k: qslot_t do
      if k < link[q].count then
        if link[q].slot[k].source = s & !link[q].slot[k].aborted then n := n + 1; endif;
      endif;
    end;
  end;
  return n;
end;

procedure give_status(s: source_t; t: txid_t; value: status_t);
begin
  assert status[s][t] = NONE "second status for one txid";
  status[s][t] := value;
end;

-- SLICE
procedure add(s: source_t; i: item_t);
begin
  assert !added[s][i] "contribution added twice";
  added[s][i] := true;
end;

procedure free_entry(e: set_t; h: way_t);
begin
  way[e][h].valid := false;
  undefine way[e][h].line;
  undefine way[e][h].bitmap;
  undefine way[e][h].round;
end;

-- RESERVATION
procedure clear_reservation();
begin
  reservation.held := false;
  undefine reservation.queue;
  undefine reservation.line;
  undefine reservation.window;
  undefine reservation.source;
  reservation.waiting := false;
  reservation.excluded := false;
end;

function reserved(l: line_t): boolean;
begin
  if !reservation.held then return false; endif;
  return reservation.line = l;
end;

function way_kept(l: line_t): boolean;
begin
  if !reservation.held | reservation.queue then return false; endif;
  return reservation.line != l & set_of(reservation.line) = set_of(l);
end;

function queue_kept(l: line_t): boolean;
begin
  if !reservation.held | !reservation.queue then return false; endif;
  return reservation.line != l;
end;

-- Refused for a way or an output queue line
procedure refuse(s: source_t; l: line_t; queue: boolean);
begin
  if RESERVATION = 1 then
    if !reservation.held then
      if !reservation.excluded | reservation.source != s then
        reservation.held := true;
        reservation.queue := queue;
        reservation.line := l;
        reservation.window := line_window(l);
        reservation.source := s;
        reservation.excluded := false;
      endif;
    elsif reservation.line != l & reservation.source != s then
      reservation.waiting := true;
    endif;
  endif;
end;

-- Released when the reserved line is absorbed or completes. The window stays
-- with an exclusion, because a sweep of that window ends it.
procedure settle(l: line_t);
begin
  if reserved(l) then
    reservation.held := false;
    undefine reservation.queue;
    undefine reservation.line;
    reservation.excluded := reservation.waiting;
    reservation.waiting := false;
    if !reservation.excluded then
      undefine reservation.window;
      undefine reservation.source;
    endif;
  endif;
end;

function reserved_by(w: window_t): boolean;
begin
  if !reservation.held & !reservation.excluded then return false; endif;
  return reservation.window = w;
end;

-- DECISION
procedure decide(m: line_message_t);
var l: line_t; e: set_t; r: round_t; hit: boolean; h: way_t; complete: boolean; free: 0..WAYS; f: way_t;
begin
  l := item_line(m.item);
  e := set_of(l);
  r := item_round(m.item);

  hit := false;
  free := 0;
  for k: way_t do
    if way[e][k].valid then
      if way[e][k].line = l then hit := true; h := k; endif;
    else
      if free = 0 then f := k; endif;
      free := free + 1;
    endif;
  end;

  complete := true;
  for s: source_t do
    if s != m.source & member(s, line_window(l)) then
      if !hit then complete := false;
      elsif !way[e][h].bitmap[s] then complete := false;
      endif;
    endif;
  end;

  if complete then
    if outq_count = 0 | (outq_count < OUTQ & !queue_kept(l)) then
      if hit then assert way[e][h].round = r "contributions of two rounds in one line"; endif;
      add(m.source, m.item);
      assert reduced[l] = r "rounds of a line reduced out of order";
      place[l][r] := lines_reduced();
      reduced[l] := reduced[l] + 1;
      outq[outq_count].line := l;
      outq[outq_count].round := r;
      outq_count := outq_count + 1;
      assert requests < OUTQ "more requests than output queue lines";
      requests := requests + 1;
      if hit then free_entry(e, h); endif;
      settle(l);
      give_status(m.source, m.txid, ABSORBED);
    else
      refuse(m.source, l, true);
      give_status(m.source, m.txid, RETRY);
    endif;
  elsif hit then
    if way[e][h].bitmap[m.source] then
      give_status(m.source, m.txid, RETRY);
    else
      assert way[e][h].round = r "contributions of two rounds in one line";
      add(m.source, m.item);
      way[e][h].bitmap[m.source] := true;
      settle(l);
      give_status(m.source, m.txid, ABSORBED);
    endif;
  -- While the reservation keeps a way of this set for another line, a miss
  -- needs two free ways, so the next way that frees stays for the reserved
  -- line.
  elsif free >= 2 | (free = 1 & !way_kept(l)) then
    add(m.source, m.item);
    way[e][f].valid := true;
    way[e][f].line := l;
    for s: source_t do way[e][f].bitmap[s] := (s = m.source); end;
    way[e][f].round := r;
    settle(l);
    give_status(m.source, m.txid, ABSORBED);
  else
    refuse(m.source, l, false);
    give_status(m.source, m.txid, RETRY);
  endif;
end;

function slice_sweeping(): boolean;
begin
  return exists w: window_t do control[w] = SWEEP end;
end;

function entries_of(w: window_t): boolean;
begin
  return exists e: set_t do
    exists k: way_t do way[e][k].valid & line_window(way[e][k].line) = w end
  end;
end;

function matched_without_status(w: window_t): boolean;
begin
  for q: source_t do
    for k: qslot_t do
      if k < link[q].count then
        if !link[q].slot[k].aborted & item_window(link[q].slot[k].item) = w then return true; endif;
      endif;
    end;
  end;
  return false;
end;

-- START
procedure restart_source(s: source_t);
begin
  for i: item_t do
    if member(s, item_window(i)) then progress[s][i] := TODO; else progress[s][i] := DONE; endif;
    added[s][i] := false;
  end;
  for t: txid_t do
    transaction[s][t].valid := false;
    undefine transaction[s][t].item;
    undefine transaction[s][t].aborted;
  end;
end;

procedure clear_engine();
begin
  for s: source_t do
    for t: txid_t do status[s][t] := NONE; end;
    link[s].count := 0;
    undefine link[s].slot;
  end;
  clear_reservation();
  for e: set_t do
    for k: way_t do free_entry(e, k); end;
  end;
  outq_count := 0;
  undefine outq;
  granted := 0;
  sent := 0;
  requests := 0;
  flight := 0;
  merge_valid := false;
  undefine merge;
  skid_count := 0;
  undefine skid;
  egress_valid := false;
  undefine egress;
  turn := 0;
  for l: line_t do
    reduced[l] := 0;
    egressed[l] := 0;
  end;
  undefine place;
  out_beat := 0;
  undefine out_line;
end;

startstate
begin
  for s: source_t do
    restart_source(s);
    init[s] := false;
  end;
  clear_engine();
  ready := true;
  for w: window_t do control[w] := ENABLED; end;
  aborts_left := ABORTS;
  disables_left := DISABLES;
  resets_left := RESETS;
  cut := false;
end;

-- SOURCE SENDS A LINE
ruleset s: source_t; k: position_t; broken: boolean do
  rule "send"
    ready & free_txid(s) & link[s].count < QUEUE & may_send(s, k) & (!broken | aborts_left > 0)
  ==>
  var i: item_t; t: txid_t; found: boolean;
  begin
    i := program(s, k);
    found := false;
    for u: txid_t do
      if !found & !transaction[s][u].valid then t := u; found := true; endif;
    end;
    transaction[s][t].valid := true;
    transaction[s][t].item := i;
    transaction[s][t].aborted := broken;
    if FIRST_RULE5 = 1 & progress[s][i] = AGAIN then progress[s][i] := RESENT; else progress[s][i] := SENT; endif;

    if control[item_window(i)] != ENABLED then
      give_status(s, t, REFUSED);
    else
      assert outstanding(s) < CREDITS "line dropped for want of a credit";
      link[s].slot[link[s].count].source := s;
      link[s].slot[link[s].count].txid := t;
      link[s].slot[link[s].count].item := i;
      link[s].slot[link[s].count].aborted := broken;
      link[s].count := link[s].count + 1;
      if broken then
        aborts_left := aborts_left - 1;
        give_status(s, t, REFUSED);
      endif;
    endif;
  end;
end;

-- SOURCE TAKES A STATUS
ruleset s: source_t; t: txid_t do
  rule "status"
    status[s][t] != NONE
  ==>
  var i: item_t;
  begin
    assert transaction[s][t].valid "status for a txid that is not outstanding";
    i := transaction[s][t].item;
    assert progress[s][i] = SENT | progress[s][i] = RESENT "status for a line that was not sent";

    if status[s][t] = ABSORBED then
      progress[s][i] := DONE;
    elsif status[s][t] = RETRY then
      progress[s][i] := AGAIN;
    elsif transaction[s][t].aborted & ABORT_OPEN = 1 then
      -- The source sends an aborted line again like a retried one, so it
      -- stays open (refused under the first rule 5).
      progress[s][i] := AGAIN;
    elsif transaction[s][t].aborted then
      progress[s][i] := ERRED;
    else
      for j: item_t do
        if item_window(j) = item_window(i) & (progress[s][j] = TODO | progress[s][j] = AGAIN | progress[s][j] = ERRED) then
          progress[s][j] := DROPPED;
        endif;
      end;
      progress[s][i] := DROPPED;
    endif;

    status[s][t] := NONE;
    transaction[s][t].valid := false;
    undefine transaction[s][t].item;
    undefine transaction[s][t].aborted;
  end;
end;

-- Init voids every txid, and the source starts its reduction again.
ruleset s: source_t do
  rule "init"
    init[s]
  ==>
  begin
    assert forall t: txid_t do status[s][t] = NONE end "status beside init";
    restart_source(s);
    init[s] := false;
  end;
end;

-- SLICE TAKES A LINE
-- The queues are taken in turn, and an empty one is passed over. The slice
-- also takes lines while a sweep waits for its window's lines to leave the
-- output queue.
function next_queue(): source_t;
var q: source_t;
begin
  q := turn;
  for n: source_t do
    if link[q].count > 0 then return q; endif;
    q := (q + 1) % SOURCES;
  end;
  return turn;
end;

ruleset q: source_t do
  rule "decide"
    ready & link[q].count > 0 & q = next_queue()
  ==>
  var m: line_message_t;
  begin
    m := link[q].slot[0];
    for k: qslot_t do
      if k + 1 < link[q].count then link[q].slot[k] := link[q].slot[k + 1]; endif;
    end;
    link[q].count := link[q].count - 1;
    undefine link[q].slot[link[q].count];
    turn := (q + 1) % SOURCES;

    if !m.aborted then decide(m); endif;
  end;
end;

-- REQUEST AND GRANT
-- The merge may hold a grant back for any time, which stands for the
-- other slices of its half taking their turns.
rule "grant"
  requests > 0 & skid_count + COUNT_FLIGHT * flight + BEATS <= SKID
==>
begin
  assert granted < outq_count "grant without a request";
  requests := requests - 1;
  flight := flight + BEATS;
  granted := granted + 1;
end;

-- LINE OUTPUT
-- The merge register passes its beat to the skid in the next cycle, full
-- or not, so the slice never waits for it. The model lets the slice send
-- only into an empty merge register, which stands for that timing.
ruleset o: oslot_t do
  rule "line out"
    granted > 0 & !merge_valid & o < outq_count & (o = 0 | (OUTQ_FIFO = 0 & sent = 0))
  ==>
  var r: reduced_t;
  begin
    if o != 0 then
      r := outq[0];
      outq[0] := outq[o];
      outq[o] := r;
    endif;

    merge_valid := true;
    merge.line := outq[0].line;
    merge.round := outq[0].round;
    merge.beat := sent;

    if sent = BEATS - 1 then
      for k: oslot_t do
        if k + 1 < outq_count then outq[k] := outq[k + 1]; endif;
      end;
      outq_count := outq_count - 1;
      undefine outq[outq_count];
      granted := granted - 1;
      sent := 0;
    else
      sent := sent + 1;
    endif;
  end;
end;

-- SKID AND EGRESS
-- The egress register loads as soon as it is empty. A later load would
-- only keep a beat longer in the skid, where the grant counts it anyway.
procedure load_egress();
begin
  if !egress_valid & skid_count > 0 then
    egress_valid := true;
    egress := skid[0];
    for k: kslot_t do
      if k + 1 < skid_count then skid[k] := skid[k + 1]; endif;
    end;
    skid_count := skid_count - 1;
    undefine skid[skid_count];
  endif;
end;

rule "skid"
  merge_valid
==>
begin
  assert skid_count < SKID "beat lost in a full skid";
  skid[skid_count] := merge;
  skid_count := skid_count + 1;
  flight := flight - 1;
  merge_valid := false;
  undefine merge;
  load_egress();
end;

-- The beat leaves in any step, so egN_ready may stay low for any time.
rule "egress"
  egress_valid
==>
var l: line_t; r: round_t;
begin
  l := egress.line;
  r := egress.round;
  assert egress.beat = out_beat "beats of a line leave egress out of order";
  if egress.beat > 0 then
    assert out_line.line = l & out_line.round = r "beat of another line inside a line on egress";
  endif;

  if egress.beat = BEATS - 1 then
    assert egressed[l] = r "rounds of a line leave egress out of order";
    assert place[l][r] = lines_out() "lines of the slice leave egress out of queue order";
    egressed[l] := egressed[l] + 1;
    undefine place[l][r];
    out_beat := 0;
    undefine out_line;
  else
    out_beat := egress.beat + 1;
    out_line.line := l;
    out_line.round := r;
  endif;

  egress_valid := false;
  undefine egress;
  load_egress();
end;

-- WINDOW DISABLE AND SWEEP
ruleset w: window_t do
  rule "disable"
    ready & control[w] = ENABLED & disables_left > 0
  ==>
  begin
    control[w] := DRAIN;
    disables_left := disables_left - 1;
    cut := true;
  end;

  rule "sweep request"
    control[w] = DRAIN & !matched_without_status(w) & !slice_sweeping()
  ==>
  begin
    control[w] := SWEEP;
    if reserved_by(w) then clear_reservation(); endif;
    for e: set_t do
      for k: way_t do
        if way[e][k].valid then
          if line_window(way[e][k].line) = w then free_entry(e, k); endif;
        endif;
      end;
    end;
  end;

  rule "sweep done"
    control[w] = SWEEP & !outq_holds(w)
  ==>
  begin
    control[w] := EGRESS;
  end;

  rule "busy falls"
    control[w] = EGRESS & !egress_holds(w)
  ==>
  begin
    assert !entries_of(w) "sweep left an entry of the window";
    assert forall l: line_t do line_window(l) != w | egressed[l] = reduced[l] end
      "BUSY fell while a reduced line of the window waits for egress";
    control[w] := DISABLED;
  end;
end;

-- CORE RESET
rule "core reset"
  resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  clear_engine();
  ready := false;
  for w: window_t do control[w] := DISABLED; end;
  for s: source_t do init[s] := true; end;
  cut := false;
end;

-- Software enables the windows again once the last init is out.
rule "ready rises"
  !ready & forall s: source_t do !init[s] end
==>
begin
  ready := true;
  for w: window_t do control[w] := ENABLED; end;
end;

-- PROPERTIES
function quiet(): boolean;
begin
  return ready
    & forall s: source_t do
        forall t: txid_t do !transaction[s][t].valid end
      end
    & forall s: source_t do link[s].count = 0 end;
end;

function finished(): boolean;
begin
  return quiet() & outq_count = 0 & !merge_valid & skid_count = 0 & !egress_valid
    & forall s: source_t do
        forall i: item_t do progress[s][i] = DONE | progress[s][i] = DROPPED end
      end;
end;

invariant "one entry per line"
  forall e: set_t do
    forall j: way_t do
      forall k: way_t do
        j = k | !way[e][j].valid | !way[e][k].valid | way[e][j].line != way[e][k].line
      end
    end
  end;

invariant "swept window holds no entry"
  forall w: window_t do control[w] != DISABLED | !entries_of(w) end;

invariant "swept window holds no reservation"
  forall w: window_t do
    (control[w] != SWEEP & control[w] != EGRESS & control[w] != DISABLED) | !reserved_by(w)
  end;

invariant "every contribution reduced once"
  !finished() | cut |
  ((forall s: source_t do
      forall i: item_t do !member(s, item_window(i)) | (progress[s][i] = DONE & added[s][i]) end
    end)
   & (forall l: line_t do reduced[l] = line_rounds(l) & egressed[l] = line_rounds(l) end));

liveness "every line decided"
  quiet();

liveness "reduction finishes"
  finished();
