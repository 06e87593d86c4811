-- SIZES
const
  SOURCES: 2;
  WAYS: 2;
  BEATS: 4;
  LINES: 4;                     -- lines 0 to 2 have both members, line 3 only source 0
  OUTQ: 2;
  LINE_BUDGET: 4;               -- lines per run
  IDLE_BUDGET: 2;               -- idle cycles between lines per run
  MAX_BUBBLES: 1;               -- idle cycles inside one line
  ABORTS: 1;
  STAGES: 7;                    -- S0 tag read to S6 write
  MATCH_WRITES: 1;              -- the mux takes only a sum that will be written

type
  source_t: 0..SOURCES-1;
  way_t: 0..WAYS-1;
  beat_t: 0..BEATS-1;
  bank_t: 0..1;
  half_t: 0..1;                 -- beat[1], the sum address bit
  line_t: 0..LINES-1;
  stage_t: 0..STAGES-1;
  generation_t: 0..1;
  fill_t: 0..2;

  action_t: enum { RETRY, ALLOCATE, ABSORB, COMPLETE_HIT, COMPLETE_MISS };
  input_t: enum { IDLE, START, BEAT, BROKEN };

  -- A sum is the set of contributions it holds, named by line and use.
  sum_t: record
    line: line_t;
    generation: generation_t;
    members: array[source_t] of boolean;
  end;

  tag_t: record
    valid: boolean;
    line: line_t;
    bitmap: array[source_t] of boolean;
    generation: generation_t;   -- ghost
  end;

  slot_t: record
    valid: boolean;
    beat: beat_t;
    abort: boolean;             -- abort beat
    sequence: 0..1;             -- line parity, to find the line's beats
    source: source_t;
    line: line_t;
    action: action_t;
    way: way_t;
    committed: boolean;
    dropped: boolean;           -- the line was aborted
    sum: sum_t;                 -- expected operand up to S2, result after
  end;

  buffered_t: record
    way: way_t;
    half: half_t;
    sum: sum_t;
  end;

var
-- MEMORIES
  tag: array[way_t] of tag_t;
  sums: array[bank_t] of array[way_t] of array[half_t] of sum_t;

-- PIPELINE
  stage: array[stage_t] of slot_t;
  tag_data: array[way_t] of tag_t;          -- tag read data, used in S1
  read_data: array[bank_t] of sum_t;        -- sum read data, used in S2
  read_valid: array[bank_t] of boolean;
  bypass_valid: boolean;
  bypass_pending: boolean;
  bypass_way: way_t;
  bypass_word: tag_t;
  decision_action: action_t;                -- held from beat 0 to beat 3 in S1
  decision_way: way_t;
  decision_sum: sum_t;
  decision_dropped: boolean;
  buffer_count: array[bank_t] of fill_t;
  buffer: array[bank_t] of array[0..1] of buffered_t;
  outq_lines: fill_t;                       -- reserved at the decision
  outq_filled: fill_t;                      -- whole lines ready for egress

-- INPUT
  issuing: boolean;
  next_beat: beat_t;
  line_broken: boolean;
  line_source: source_t;
  line_line: line_t;
  line_sequence: 0..1;
  bubbles: 0..MAX_BUBBLES;
  lines_left: 0..LINE_BUDGET;
  idles_left: 0..IDLE_BUDGET;
  aborts_left: 0..ABORTS;

-- GHOST
  generation: array[line_t] of generation_t;

-- LINE AND BEAT FUNCTIONS
function member(l: line_t; s: source_t): boolean;
begin
  return l < LINES - 1 | s = 0;
end;

function bank_of(b: beat_t): bank_t;
begin
  return b % 2;
end;

function half_of(b: beat_t): half_t;
begin
  return b / 2;
end;

function reads(a: action_t): boolean;
begin
  return a = ABSORB | a = COMPLETE_HIT;
end;

function writes(a: action_t): boolean;
begin
  return a = ALLOCATE | a = ABSORB;
end;

function completes(a: action_t): boolean;
begin
  return a = COMPLETE_HIT | a = COMPLETE_MISS;
end;

function pipe_empty(): boolean;
begin
  return !issuing
    & (forall k: stage_t do !stage[k].valid end)
    & buffer_count[0] = 0 & buffer_count[1] = 0 & !bypass_pending;
end;

procedure clear_slot(var slot: slot_t);
begin
  slot.valid := false;
  undefine slot.beat;
  undefine slot.abort;
  undefine slot.sequence;
  undefine slot.source;
  undefine slot.line;
  undefine slot.action;
  undefine slot.way;
  undefine slot.committed;
  undefine slot.dropped;
  undefine slot.sum;
end;

procedure clear_tag(var word: tag_t);
begin
  word.valid := false;
  undefine word.line;
  undefine word.bitmap;
  undefine word.generation;
end;

startstate
begin
  for w: way_t do clear_tag(tag[w]); clear_tag(tag_data[w]); end;
  undefine sums;
  for k: stage_t do clear_slot(stage[k]); end;
  for b: bank_t do
    read_valid[b] := false;
    undefine read_data[b];
    buffer_count[b] := 0;
    undefine buffer[b];
  end;
  bypass_valid := false;
  bypass_pending := false;
  undefine bypass_way;
  clear_tag(bypass_word);
  undefine decision_action;
  undefine decision_way;
  undefine decision_sum;
  undefine decision_dropped;
  outq_lines := 0;
  outq_filled := 0;
  issuing := false;
  undefine next_beat;
  undefine line_broken;
  undefine line_source;
  undefine line_line;
  line_sequence := 0;
  bubbles := 0;
  lines_left := LINE_BUDGET;
  idles_left := IDLE_BUDGET;
  aborts_left := ABORTS;
  for l: line_t do generation[l] := 0; end;
end;

-- ONE CLOCK CYCLE
ruleset input: input_t; l: line_t; s: source_t; drain: boolean do
  rule "cycle"
    (input = IDLE & l = 0 & s = 0
       & (issuing & bubbles < MAX_BUBBLES | !issuing & idles_left > 0 & !pipe_empty()))
    | (input = START & !issuing & lines_left > 0 & member(l, s))
    | (input = BEAT & l = 0 & s = 0 & issuing & !line_broken)
    | (input = BROKEN & l = 0 & s = 0 & issuing & next_beat > 0 & (line_broken | aborts_left > 0))
  ==>
  var
    incoming: slot_t;
    tag_read: boolean;
    words: array[way_t] of tag_t;
    hit: boolean;
    hit_way: way_t;
    free: boolean;
    free_way: way_t;
    complete: boolean;
    operand: sum_t;
    found: boolean;
    bank_read: array[bank_t] of boolean;
    next_read: array[bank_t] of sum_t;
    write_bank: bank_t;
    direct: boolean;
    entry: buffered_t;
    one: slot_t;
  begin
    -- INPUT BEAT FOR S0
    clear_slot(incoming);
    if input = START then
      issuing := true;
      line_broken := false;
      line_source := s;
      line_line := l;
      line_sequence := 1 - line_sequence;
      next_beat := 0;
      bubbles := 0;
      lines_left := lines_left - 1;
    elsif input = IDLE then
      if issuing then bubbles := bubbles + 1; else idles_left := idles_left - 1; endif;
    elsif input = BROKEN & !line_broken then
      line_broken := true;
      aborts_left := aborts_left - 1;
    endif;
    if input != IDLE then
      incoming.valid := true;
      incoming.beat := next_beat;
      incoming.abort := (input = BROKEN);
      incoming.sequence := line_sequence;
      incoming.source := line_source;
      incoming.line := line_line;
      incoming.committed := false;
      incoming.dropped := false;
      if next_beat = BEATS - 1 then
        issuing := false;
        undefine next_beat;
        undefine line_broken;
        undefine line_source;
        undefine line_line;
        bubbles := 0;
      else
        next_beat := next_beat + 1;
      endif;
    endif;

    tag_read := stage[0].valid & stage[0].beat = 0;

    -- S1 DECISION AT BEAT 0
    one := stage[1];
    if one.valid & one.beat = 0 then
      for w: way_t do
        if bypass_valid & bypass_way = w then words[w] := bypass_word; else words[w] := tag_data[w]; endif;
      end;
      hit := false;
      free := false;
      for w: way_t do
        if words[w].valid then
          if words[w].line = one.line then hit := true; hit_way := w; endif;
        elsif !free then
          free := true;
          free_way := w;
        endif;
      end;
      complete := true;
      for m: source_t do
        if member(one.line, m) & m != one.source then
          if !hit then complete := false;
          elsif !words[hit_way].bitmap[m] then complete := false;
          endif;
        endif;
      end;

      decision_dropped := false;
      decision_sum.line := one.line;
      if complete & outq_lines < OUTQ then
        outq_lines := outq_lines + 1;
        if hit then
          decision_action := COMPLETE_HIT;
          decision_way := hit_way;
          decision_sum.generation := words[hit_way].generation;
          decision_sum.members := words[hit_way].bitmap;
        else
          decision_action := COMPLETE_MISS;
          undefine decision_way;
          decision_sum.generation := 0;
          for m: source_t do decision_sum.members[m] := false; end;
        endif;
      elsif complete then
        decision_action := RETRY;
      elsif hit & words[hit_way].bitmap[one.source] then
        decision_action := RETRY;
      elsif hit then
        decision_action := ABSORB;
        decision_way := hit_way;
        decision_sum.generation := words[hit_way].generation;
        decision_sum.members := words[hit_way].bitmap;
      elsif free then
        decision_action := ALLOCATE;
        decision_way := free_way;
        decision_sum.generation := generation[one.line];
        for m: source_t do decision_sum.members[m] := false; end;
      else
        decision_action := RETRY;
      endif;
      if decision_action = RETRY then
        undefine decision_way;
        undefine decision_sum;
      endif;
    endif;

    -- S1 ABORT
    if one.valid & one.abort & !decision_dropped then
      decision_dropped := true;
      if completes(decision_action) then outq_lines := outq_lines - 1; endif;
      for k: stage_t do
        if k >= 2 & stage[k].valid then
          if stage[k].sequence = one.sequence then stage[k].dropped := true; endif;
        endif;
      end;
    endif;

    if one.valid then
      one.action := decision_action;
      if isundefined(decision_way) then undefine one.way; else one.way := decision_way; endif;
      one.sum := decision_sum;
      one.dropped := decision_dropped;
    endif;

    -- S1 SUM READ
    for b: bank_t do bank_read[b] := false; end;
    if one.valid & !one.abort & !one.dropped & reads(one.action) then
      bank_read[bank_of(one.beat)] := true;
      next_read[bank_of(one.beat)] := sums[bank_of(one.beat)][one.way][half_of(one.beat)];
    endif;

    -- S2 OPERAND MUX
    -- The write stage is searched before the buffer, and the buffer from its
    -- newest entry, so the newest sum wins.
    if stage[2].valid & !stage[2].abort & !stage[2].dropped & stage[2].action != RETRY then
      alias two: stage[2] do
        if two.action = ALLOCATE | two.action = COMPLETE_MISS then
          operand := two.sum;
        else
          found := false;
          alias six: stage[6] do
            if six.valid & !six.abort & six.action != RETRY & six.action != COMPLETE_MISS
               & (MATCH_WRITES = 0 | !six.dropped & six.committed & writes(six.action)) then
              if six.way = two.way & six.beat = two.beat then
                operand := six.sum;
                found := true;
              endif;
            endif;
          end;
          for k := 1 to 0 by -1 do
            if !found & k < buffer_count[bank_of(two.beat)] then
              entry := buffer[bank_of(two.beat)][k];
              if entry.way = two.way & entry.half = half_of(two.beat) then
                operand := entry.sum;
                found := true;
              endif;
            endif;
          end;
          if !found then
            assert read_valid[bank_of(two.beat)] "operand without a sum read";
            operand := read_data[bank_of(two.beat)];
          endif;
          assert !isundefined(operand.line) "operand from a sum never written";
          assert operand.line = two.sum.line & operand.generation = two.sum.generation
            "stale sum of an earlier line or round";
          assert operand.members = two.sum.members "sum misses or repeats a contribution";
        endif;
        assert !operand.members[two.source] "contribution added twice";
        two.sum := operand;
        two.sum.members[two.source] := true;
      end;
    endif;

    -- S6 WRITE AND OUTPUT
    direct := false;
    alias six: stage[6] do
      if six.valid & !six.abort & !six.dropped then
        if writes(six.action) | completes(six.action) then
          assert six.committed "sum reaches the write stage before its line commits";
        endif;
        if completes(six.action) then
          for m: source_t do
            assert six.sum.members[m] = member(six.line, m) "reduced line misses a contribution";
          end;
          if six.beat = BEATS - 1 then outq_filled := outq_filled + 1; endif;
        endif;
        if writes(six.action) then
          write_bank := bank_of(six.beat);
          entry.way := six.way;
          entry.half := half_of(six.beat);
          entry.sum := six.sum;
          if !bank_read[write_bank] & buffer_count[write_bank] = 0 then
            sums[write_bank][entry.way][entry.half] := entry.sum;
            direct := true;
          else
            assert buffer_count[write_bank] < 2 "write buffer overflow";
            buffer[write_bank][buffer_count[write_bank]] := entry;
            buffer_count[write_bank] := buffer_count[write_bank] + 1;
          endif;
        endif;
      endif;
    end;

    -- WRITE BUFFER DRAIN
    -- A buffered write goes only in a cycle in which its bank has no read and
    -- no direct write.
    for b: bank_t do
      if !bank_read[b] & buffer_count[b] > 0 & !(direct & write_bank = b) then
        entry := buffer[b][0];
        sums[b][entry.way][entry.half] := entry.sum;
        if buffer_count[b] = 2 then buffer[b][0] := buffer[b][1]; endif;
        buffer_count[b] := buffer_count[b] - 1;
        undefine buffer[b][buffer_count[b]];
      endif;
    end;

    -- TAG WRITE FROM THE BYPASS
    -- The tag macros are single-port, so the committed word waits in the
    -- bypass for a cycle without a lookup.
    if bypass_pending & !tag_read then
      tag[bypass_way] := bypass_word;
      bypass_pending := false;
    elsif !bypass_pending & !tag_read then
      bypass_valid := false;
      undefine bypass_way;
      clear_tag(bypass_word);
    endif;

    -- S1 COMMIT AT BEAT 3
    if one.valid & one.beat = BEATS - 1 & !one.dropped then
      one.committed := true;
      for k: stage_t do
        if k >= 2 & stage[k].valid then
          if stage[k].sequence = one.sequence then stage[k].committed := true; endif;
        endif;
      end;
      if one.action = ALLOCATE | one.action = ABSORB | one.action = COMPLETE_HIT then
        assert !bypass_pending "commit while the last tag write waits";
        bypass_valid := true;
        bypass_pending := true;
        bypass_way := one.way;
        if one.action = COMPLETE_HIT then
          clear_tag(bypass_word);
        else
          bypass_word.valid := true;
          bypass_word.line := one.line;
          bypass_word.bitmap := one.sum.members;
          bypass_word.bitmap[one.source] := true;
          bypass_word.generation := one.sum.generation;
        endif;
      endif;
      if one.action = COMPLETE_HIT then
        generation[one.line] := 1 - generation[one.line];
      endif;
    endif;
    if one.valid & one.beat = BEATS - 1 then
      undefine decision_action;
      undefine decision_way;
      undefine decision_sum;
      undefine decision_dropped;
    endif;

    -- S0 TAG READ
    if tag_read then
      tag_data := tag;
    else
      for w: way_t do clear_tag(tag_data[w]); end;
    endif;

    -- EGRESS
    if drain & outq_filled > 0 then
      outq_filled := outq_filled - 1;
      outq_lines := outq_lines - 1;
    endif;

    -- SHIFT
    for b: bank_t do
      read_valid[b] := bank_read[b];
      if bank_read[b] then read_data[b] := next_read[b]; else undefine read_data[b]; endif;
    end;
    for k := STAGES - 1 to 2 by -1 do stage[k] := stage[k - 1]; end;
    stage[2] := one;
    stage[1] := stage[0];
    stage[0] := incoming;
  end;
end;

-- PROPERTIES
function merged_valid(w: way_t): boolean;
begin
  if bypass_valid & bypass_way = w then return bypass_word.valid; endif;
  return tag[w].valid;
end;

function merged_line(w: way_t): line_t;
begin
  if bypass_valid & bypass_way = w then return bypass_word.line; endif;
  return tag[w].line;
end;

invariant "one entry per line"
  forall j: way_t do
    forall k: way_t do
      j = k | !merged_valid(j) | !merged_valid(k) | merged_line(j) != merged_line(k)
    end
  end;

invariant "no entry of a one-member window"
  forall w: way_t do !merged_valid(w) | merged_line(w) != LINES - 1 end;

invariant "output queue within its two lines"
  outq_filled <= outq_lines;
