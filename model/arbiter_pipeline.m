-- A/B line arbiter of one channel, clock cycle by clock cycle

const
  PACKETS: 3;                       -- packets the exchange sends
  SPACE: 32;                        -- sequence numbers count modulo SPACE
  WINDOW: 8;                        -- serial window, stands for 2^16
  FIRST: SPACE - 1;                 -- first number, so every run wraps
  FAULTS: 1;                        -- losses, corruptions and clock stops per run
  RING: 5;                          -- ring words per line, one kept free
  QUEUE: 2;                         -- packet queue entries per line
  WORDS: 2;                         -- data words per packet, sequence then time
  OUTQ: 2;                          -- output buffer beats

type
  Line: 0..1;
  Packet: 0..PACKETS-1;
  Seq: 0..SPACE-1;
  Time: 0..PACKETS;
  RingIndex: 0..RING-1;
  RingCount: 0..RING;
  QueueCount: 0..QUEUE;
  WordIndex: 0..WORDS-1;
  Position: 0..WORDS+1;             -- start word, data words, verdict word
  Verdict: enum { OPEN, GOOD, BAD };
  Class: enum { EXPECTED, AHEAD, DUPLICATE, STALE, CANDIDATE };
  Status: enum { S_EXPECTED, S_BLOCKED, S_BUSY, S_SILENT, S_ABSENT };
  Fault: enum { F_NONE, F_LOST, F_CORRUPT, F_CORRUPT_SEQ, F_CORRUPT_FAR };
  Restart: enum { R_BEHIND, R_OUTSIDE };
  HeadState: enum { H_EMPTY, H_FETCH0, H_FETCH1, H_FETCH2, H_LOADED };
  Central: enum { C_IDLE, C_STREAM, C_REPLACE };
  Action: enum { A_NONE, A_START, A_GAP, A_RESET, A_END_GOOD, A_END_REPLACE, A_END_NONE,
                 A_REPLACE_START };
  BeatKind: enum { B_START, B_DATA, B_END, B_GAP, B_RESET };
  EndKind: enum { E_GOOD, E_REPLACEMENT, E_NONE };
  Observer: enum { O_IDLE, O_PACKET, O_REPLACEMENT };

  Copy: record
    packet: Packet;
    seq: Seq;
    time: Time;
    good: boolean;
  end;

  RingWord: record
    packet: Packet;
    index: WordIndex;
    good: boolean;
    value: Seq;                     -- sequence in word 0, time in word 1
  end;

  Entry: record
    finish: RingIndex;              -- ring word after the packet
    good: boolean;
  end;

  Beat: record
    kind: BeatKind;
    seq: Seq;                       -- start, gap first, reset new
    line: Line;
    replacement: boolean;
    after_reset: boolean;
    word: RingWord;
    ending: EndKind;
  end;

var
  finished: boolean;

  -- EXCHANGE
  sent: 0..PACKETS;
  next_seq: Seq;
  restarted: boolean;
  faults: 0..FAULTS;
  true_seq: array [Packet] of Seq;

  -- FEED FIFOS
  up: array [Line] of boolean;
  wire: array [Line] of array [Packet] of Copy;
  wire_count: array [Line] of 0..PACKETS;
  position: array [Line] of Position;

  -- WRITERS AND RINGS
  in_packet: array [Line] of boolean;
  seen_last: array [Line] of boolean;
  write_ptr: array [Line] of RingIndex;
  used: array [Line] of RingCount;
  ring: array [Line] of array [RingIndex] of RingWord;

  -- PACKET QUEUES
  queue: array [Line] of array [0..QUEUE-1] of Entry;
  queue_count: array [Line] of QueueCount;
  queue_ready: array [Line] of QueueCount;   -- entries old enough to read
  entry_valid: array [Line] of boolean;      -- oldest entry in the output register
  entry_settled: array [Line] of boolean;    -- and valid in the cycle before as well
  popped_last: array [Line] of boolean;      -- a packet left the queue last cycle
  start_ok: array [Line] of boolean;         -- registered start wait

  -- HEADS
  head_ptr: array [Line] of RingIndex;
  head_state: array [Line] of HeadState;
  head_seq: array [Line] of Seq;
  head_time: array [Line] of Time;
  class_reg: array [Line] of Class;
  class_valid: array [Line] of boolean;
  changed_last: array [Line] of boolean;     -- head or times changed at the last edge
  quiet: array [Line] of boolean;
  drop_due: array [Line] of boolean;         -- drop decided last cycle
  silent_wait: array [Line] of boolean;      -- silent while waiting, a cycle late

  -- CENTRAL
  synced: boolean;
  expected: Seq;
  last_time: Time;
  central: Central;
  owner: Line;
  stream_ptr: RingIndex;
  read_pending: boolean;            -- ring address taken last cycle
  read_word: RingWord;
  copy_pending: boolean;            -- its output register, pushed this cycle
  copy_word: RingWord;
  after_reset: boolean;
  action: Action;                   -- decided last cycle, carried out this cycle
  action_line: Line;                -- line to start, or the pick of a gap or reset
  outq: array [0..OUTQ-1] of Beat;
  outq_count: 0..OUTQ;
  beat_pushed: boolean;             -- only true inside a clock cycle

  -- FLATTENER SIDE
  observed: Observer;
  observed_seq: Seq;
  observed_line: Line;
  observed_expected: Seq;
  observed_synced: boolean;
  observed_after_reset: boolean;
  observed_packet: Packet;
  observed_words: 0..WORDS;
  observed_good: boolean;
  confirmed: array [Packet] of boolean;
  next_allowed: 0..PACKETS;
  committed: array [Packet] of boolean;      -- ended good by the arbiter

-- SERIAL ARITHMETIC

function distance(a: Seq; b: Seq): Seq;
begin
  return (a + SPACE - b) % SPACE;
end;

function is_ahead(d: Seq): boolean;
begin
  return d >= 1 & d < WINDOW;
end;

function is_behind(d: Seq): boolean;
begin
  return d >= SPACE - WINDOW;
end;

function classify_against(l: Line; e: Seq; t: Time): Class;
var d: Seq;
begin
  d := distance(head_seq[l], e);
  if d = 0 then
    if head_time[l] >= t then return EXPECTED; else return STALE; endif;
  elsif is_ahead(d) then
    if head_time[l] >= t then return AHEAD; else return STALE; endif;
  elsif is_behind(d) then
    if head_time[l] > t then return CANDIDATE; else return DUPLICATE; endif;
  else
    if head_time[l] >= t then return CANDIDATE; else return STALE; endif;
  endif;
end;

-- HEAD VIEW

function verdict(l: Line): Verdict;
begin
  if entry_valid[l] then
    if queue[l][0].good then return GOOD; else return BAD; endif;
  endif;
  return OPEN;
end;

function status(l: Line): Status;
begin
  if class_valid[l] & verdict(l) != BAD then
    if class_reg[l] = EXPECTED & synced then return S_EXPECTED; endif;
    if class_reg[l] = AHEAD | class_reg[l] = CANDIDATE then return S_BLOCKED; endif;
  endif;
  if queue_count[l] > 0 | in_packet[l] | head_state[l] != H_EMPTY then return S_BUSY; endif;
  if up[l] then return S_SILENT; else return S_ABSENT; endif;
end;

function owned(l: Line): boolean;
begin
  return (central != C_IDLE & owner = l)
         | (action = A_START & action_line = l)
         | (action = A_END_REPLACE & owner != l);
end;

function drop_head(l: Line): boolean;
begin
  return !owned(l) & entry_valid[l] & !drop_due[l]
         & (!queue[l][0].good
            | (head_state[l] = H_LOADED & class_valid[l]
               & (class_reg[l] = DUPLICATE | class_reg[l] = STALE)));
end;

function waiting(): boolean;
begin
  return central = C_IDLE
         & !(exists l: Line do status(l) = S_EXPECTED endexists)
         & exists l: Line do status(l) = S_BLOCKED endexists;
end;

function resolvable(): boolean;
begin
  return waiting()
         & forall l: Line do
             (status(l) = S_BLOCKED & verdict(l) = GOOD)
             | status(l) = S_ABSENT | (quiet[l] & silent_wait[l] & status(l) = S_SILENT)
           endforall;
end;

-- oldest waiting copy, numbers ahead of the expected one before restarts
function pick_line(): Line;
var
  pick: Line;
  found: boolean;
  ahead: boolean;
  d: Seq;
begin
  ahead := exists l: Line do status(l) = S_BLOCKED & class_reg[l] = AHEAD endexists;
  found := false;
  for l: Line do
    if status(l) = S_BLOCKED & (class_reg[l] = AHEAD) = ahead then
      if !found then
        found := true;
        pick := l;
      else
        d := distance(head_seq[l], head_seq[pick]);
        if ahead then
          if d >= SPACE / 2 then pick := l; endif;
        else
          if head_time[l] < head_time[pick]
             | (head_time[l] = head_time[pick] & d >= SPACE / 2) then
            pick := l;
          endif;
        endif;
      endif;
    endif;
  endfor;
  return pick;
end;

-- FLATTENER CHECKS

procedure observe(b: Beat);
begin
  switch b.kind
  case B_START:
    if b.replacement then
      assert observed = O_REPLACEMENT "start of a replacement that was not announced";
      assert b.seq = observed_seq "replacement carries another number";
      assert b.line != observed_line "replacement from the line that failed";
    else
      assert observed = O_IDLE "start inside a packet";
      assert observed_synced "start before any sequence reset";
      assert b.seq = observed_expected "start out of order";
      assert b.after_reset = observed_after_reset "first-after-reset flag wrong";
      observed_after_reset := false;
    endif;
    observed := O_PACKET;
    observed_seq := b.seq;
    observed_line := b.line;
    observed_words := 0;
    observed_good := true;
    undefine observed_packet;
  case B_DATA:
    assert observed = O_PACKET "data outside a packet";
    assert observed_words < WORDS "data beyond the end of the packet";
    if observed_words = 0 then
      observed_packet := b.word.packet;
    else
      assert b.word.packet = observed_packet "data of two copies in one packet";
    endif;
    assert b.word.index = observed_words "data out of order";
    observed_good := observed_good & b.word.good;
    observed_words := observed_words + 1;
  case B_END:
    assert observed = O_PACKET "end outside a packet";
    if b.ending = E_GOOD then
      assert observed_words = WORDS "confirmed packet is short";
      assert observed_good "confirmed packet carried corrupted data";
      assert true_seq[observed_packet] = observed_seq "confirmed data belongs to another number";
      assert observed_packet >= next_allowed "packet confirmed twice or out of order";
      confirmed[observed_packet] := true;
      next_allowed := observed_packet + 1;
      observed_expected := (observed_expected + 1) % SPACE;
    endif;
    if b.ending = E_REPLACEMENT then
      observed := O_REPLACEMENT;
    else
      observed := O_IDLE;
      undefine observed_seq;
      undefine observed_line;
    endif;
    undefine observed_packet;
    observed_words := 0;
    observed_good := true;
  case B_GAP:
    assert observed = O_IDLE "gap inside a packet";
    assert observed_synced & b.seq = observed_expected "gap does not start at the expected number";
    observed_expected := b.word.value;
  case B_RESET:
    assert observed = O_IDLE "sequence reset inside a packet";
    observed_synced := true;
    observed_expected := b.seq;
    observed_after_reset := true;
  endswitch;
end;

-- QUEUES

-- the output buffer has one write port
procedure push_beat(b: Beat);
begin
  assert !beat_pushed "two beats in one cycle";
  beat_pushed := true;
  assert outq_count < OUTQ "output buffer overrun";
  outq[outq_count] := b;
  outq_count := outq_count + 1;
end;

procedure pop_beat();
begin
  for i: 0..OUTQ-2 do outq[i] := outq[i+1]; endfor;
  undefine outq[OUTQ-1];
  outq_count := outq_count - 1;
end;

procedure pop_head(l: Line);
var from: RingIndex;
begin
  from := head_ptr[l];
  while from != queue[l][0].finish do
    undefine ring[l][from];
    from := (from + 1) % RING;
    used[l] := used[l] - 1;
  endwhile;
  head_ptr[l] := queue[l][0].finish;
  for i: 0..QUEUE-2 do queue[l][i] := queue[l][i+1]; endfor;
  undefine queue[l][QUEUE-1];
  queue_count[l] := queue_count[l] - 1;
  queue_ready[l] := queue_ready[l] - 1;
  head_state[l] := H_EMPTY;
  undefine head_seq[l];
  undefine head_time[l];
end;

procedure wire_pop(l: Line);
begin
  for i: 0..PACKETS-2 do wire[l][i] := wire[l][i+1]; endfor;
  undefine wire[l][PACKETS-1];
  wire_count[l] := wire_count[l] - 1;
end;

-- ONE CORE CLOCK CYCLE
-- Every decision below reads the registers as they were at the start of the
-- cycle, and the updates follow in the order of the RTL's always blocks.

procedure clock(offer: array [Line] of boolean; ready: boolean);
var
  fire: boolean;
  beat: Beat;
  space: -2..OUTQ;
  drop: array [Line] of boolean;
  drop_next: array [Line] of boolean;
  head_changes: array [Line] of boolean;
  pop_owner: boolean;
  times_change: boolean;
  start_line: Line;
  start: boolean;
  resolve: boolean;
  pick: Line;
  other: Line;
  issue: boolean;
  finish: boolean;
  accept: array [Line] of boolean;
  pushed: array [Line] of boolean;
  popped: array [Line] of boolean;
  old_queue_ready: array [Line] of QueueCount;
  old_queue_count: array [Line] of QueueCount;
  old_entry_valid: array [Line] of boolean;
  old_outq_count: 0..OUTQ;
  w: Position;
  c: Copy;
  old_owner: Line;
  old_stream_ptr: RingIndex;
  old_read_pending: boolean;
  old_read_word: RingWord;
  old_copy_pending: boolean;
  old_synced: boolean;
  old_expected: Seq;
  old_last_time: Time;
  old_copy_word: RingWord;
  old_status: array [Line] of Status;
  old_waiting: boolean;
  old_verdict: array [Line] of Verdict;
  old_central: Central;
  old_action: Action;
  old_action_line: Line;
begin
  -- snapshot of combinational views
  for l: Line do
    old_status[l] := status(l);
    old_verdict[l] := verdict(l);
    -- a drop is decided from this cycle's head and carried out in the next
    drop[l] := drop_due[l];
    drop_next[l] := drop_head(l);
    head_changes[l] := drop[l];
    old_queue_ready[l] := queue_ready[l];
    old_queue_count[l] := queue_count[l];
    old_entry_valid[l] := entry_valid[l];
  endfor;
  old_waiting := waiting();
  old_synced := synced;
  if synced then
    old_expected := expected;
    old_last_time := last_time;
  endif;
  resolve := resolvable();
  if resolve then pick := pick_line(); endif;
  old_central := central;
  old_action := action;
  if action != A_NONE & action != A_END_GOOD & action != A_END_REPLACE & action != A_END_NONE
     & action != A_REPLACE_START then
    old_action_line := action_line;
  endif;
  if central != C_IDLE then old_owner := owner; endif;
  if central = C_STREAM then old_stream_ptr := stream_ptr; endif;
  old_read_pending := read_pending;
  if read_pending then old_read_word := read_word; endif;
  old_copy_pending := copy_pending;
  if copy_pending then old_copy_word := copy_word; endif;
  old_outq_count := outq_count;

  -- OUTPUT BEAT
  fire := outq_count > 0 & ready;
  if fire then
    beat := outq[0];
    observe(beat);
    pop_beat();
  endif;
  undefine beat;

  -- Space is counted without this cycle's output, and each read in flight
  -- keeps a place.
  space := OUTQ - old_outq_count - (old_read_pending ? 1 : 0) - (old_copy_pending ? 1 : 0);

  -- STREAM
  pop_owner := false;
  times_change := false;
  issue := false;
  finish := false;
  if old_central = C_STREAM then
    -- word read two cycles ago
    if old_copy_pending then
      beat.kind := B_DATA;
      beat.word := old_copy_word;
      push_beat(beat);
      undefine beat;
    endif;
    copy_pending := old_read_pending;
    if old_read_pending then copy_word := old_read_word; else undefine copy_word; endif;
    read_pending := false;
    undefine read_word;

    -- Next read, bounded by the packet's end once its entry has been valid
    -- for two cycles, and by the writer before that.
    if entry_settled[old_owner] then
      issue := old_verdict[old_owner] != BAD
               & old_stream_ptr != queue[old_owner][0].finish & space >= 1;
    else
      issue := old_verdict[old_owner] != BAD
               & old_stream_ptr != write_ptr[old_owner] & space >= 1;
    endif;
    finish := old_verdict[old_owner] != OPEN & !old_read_pending & !old_copy_pending
              & (old_verdict[old_owner] = BAD
                 | (entry_settled[old_owner] & old_stream_ptr = queue[old_owner][0].finish));
    if issue then
      read_pending := true;
      read_word := ring[old_owner][old_stream_ptr];
      stream_ptr := (old_stream_ptr + 1) % RING;
    endif;
  endif;

  -- ACTION DECIDED IN THE PREVIOUS CYCLE
  switch old_action
  case A_START:
    beat.kind := B_START;
    beat.seq := head_seq[old_action_line];
    beat.line := old_action_line;
    beat.replacement := false;
    beat.after_reset := after_reset;
    push_beat(beat);
    undefine beat;
    central := C_STREAM;
    owner := old_action_line;
    stream_ptr := head_ptr[old_action_line];
    after_reset := false;
  case A_GAP:
    beat.kind := B_GAP;
    beat.seq := expected;
    beat.word.value := head_seq[old_action_line];
    push_beat(beat);
    undefine beat;
    expected := head_seq[old_action_line];
    times_change := true;
  case A_RESET:
    beat.kind := B_RESET;
    beat.seq := head_seq[old_action_line];
    push_beat(beat);
    undefine beat;
    synced := true;
    expected := head_seq[old_action_line];
    last_time := head_time[old_action_line];
    after_reset := true;
    times_change := true;
  case A_END_GOOD:
    beat.kind := B_END;
    beat.ending := E_GOOD;
    push_beat(beat);
    undefine beat;
    expected := (expected + 1) % SPACE;
    last_time := head_time[old_owner];
    committed[ring[old_owner][head_ptr[old_owner]].packet] := true;
    times_change := true;
    pop_owner := true;
    central := C_IDLE;
    undefine owner;
    undefine stream_ptr;
  case A_END_REPLACE:
    beat.kind := B_END;
    beat.ending := E_REPLACEMENT;
    push_beat(beat);
    undefine beat;
    pop_owner := true;
    central := C_REPLACE;
    owner := 1 - old_owner;
    undefine stream_ptr;
  case A_END_NONE:
    beat.kind := B_END;
    beat.ending := E_NONE;
    push_beat(beat);
    undefine beat;
    pop_owner := true;
    central := C_IDLE;
    undefine owner;
    undefine stream_ptr;
  case A_REPLACE_START:
    beat.kind := B_START;
    beat.seq := head_seq[old_owner];
    beat.line := old_owner;
    beat.replacement := true;
    beat.after_reset := false;
    push_beat(beat);
    undefine beat;
    central := C_STREAM;
    stream_ptr := head_ptr[old_owner];
  else
  endswitch;

  -- DECISION FOR THE NEXT CYCLE
  action := A_NONE;
  undefine action_line;
  if old_action = A_NONE & space >= 1 then
    switch old_central
    case C_IDLE:
      start := false;
      for l: Line do
        if !start & old_status[l] = S_EXPECTED then
          start := true;
          start_line := l;
        endif;
      endfor;
      if start then
        action := A_START;
        action_line := start_line;
      elsif resolve then
        if class_reg[pick] = AHEAD then action := A_GAP; else action := A_RESET; endif;
        action_line := pick;
      endif;
    case C_STREAM:
      if !issue & finish then
        other := 1 - old_owner;
        if old_verdict[old_owner] = GOOD then
          action := A_END_GOOD;
        elsif old_status[other] = S_EXPECTED then
          action := A_END_REPLACE;
        else
          action := A_END_NONE;
        endif;
      endif;
    case C_REPLACE:
      action := A_REPLACE_START;
    endswitch;
  endif;

  -- HEADS
  -- A head word leaves the ring's output register two cycles after its
  -- address, so the number is taken in the second fetch cycle and the time
  -- in the third.
  for l: Line do
    popped[l] := (pop_owner & l = old_owner) | drop[l];
    if popped[l] then
      assert !queue[l][0].good | !ring[l][head_ptr[l]].good | committed[ring[l][head_ptr[l]].packet]
             | (pop_owner & l = old_owner)
        "good copy dropped before its packet was confirmed";
      pop_head(l);
      head_changes[l] := true;
    else
      switch head_state[l]
      case H_EMPTY:
        if entry_valid[l]
           | (queue_count[l] = 0 & in_packet[l] & used[l] >= WORDS) then
          head_state[l] := H_FETCH0;
        endif;
      case H_FETCH0:
        head_state[l] := H_FETCH1;
      case H_FETCH1:
        head_seq[l] := ring[l][head_ptr[l]].value;
        head_state[l] := H_FETCH2;
      case H_FETCH2:
        head_time[l] := ring[l][(head_ptr[l] + 1) % RING].value;
        head_state[l] := H_LOADED;
        head_changes[l] := true;
      case H_LOADED:
      endswitch;
    endif;
  endfor;

  -- CLASS REGISTERS
  -- The comparisons are registered a cycle before the class, so the class
  -- needs no change at this edge or the one before.
  for l: Line do
    if head_state[l] = H_LOADED & !head_changes[l] & !times_change & !changed_last[l] then
      -- computed from the expected number and time as they were before this edge
      if old_synced then
        class_reg[l] := classify_against(l, old_expected, old_last_time);
      else
        class_reg[l] := CANDIDATE;
      endif;
      class_valid[l] := true;
    else
      class_valid[l] := false;
      undefine class_reg[l];
    endif;
    -- only read while the head is loaded, and a head that has just loaded
    -- always changed at the last edge
    changed_last[l] := head_changes[l] | times_change | head_state[l] != H_LOADED;
  endfor;

  -- WRITERS
  for l: Line do
    accept[l] := false;
    pushed[l] := false;
    if !up[l] then
      if in_packet[l] then
        assert queue_count[l] < QUEUE "queue has no place for a failed packet";
        queue[l][queue_count[l]].finish := write_ptr[l];
        queue[l][queue_count[l]].good := false;
        queue_count[l] := queue_count[l] + 1;
        pushed[l] := true;
        in_packet[l] := false;
        seen_last[l] := false;
      endif;
    elsif offer[l] then
      w := position[l];
      c := wire[l][0];
      if w = 0 then
        -- A start waits until the last packet's entry can be read, so that the
        -- stream never runs into the next packet's words. The flag is a cycle
        -- late.
        accept[l] := start_ok[l];
        if accept[l] then
          in_packet[l] := true;
          seen_last[l] := false;
        endif;
      elsif w <= WORDS then
        -- One ring word stays free, so equal pointers always mean an empty ring.
        accept[l] := used[l] < RING - 1;
        if accept[l] then
          ring[l][write_ptr[l]].packet := c.packet;
          ring[l][write_ptr[l]].index := w - 1;
          ring[l][write_ptr[l]].good := c.good;
          ring[l][write_ptr[l]].value := (w = 1 ? c.seq : c.time);
          write_ptr[l] := (write_ptr[l] + 1) % RING;
          used[l] := used[l] + 1;
          if w = WORDS then seen_last[l] := true; endif;
        endif;
      else
        accept[l] := true;
        queue[l][queue_count[l]].finish := write_ptr[l];
        queue[l][queue_count[l]].good := c.good & seen_last[l];
        queue_count[l] := queue_count[l] + 1;
        pushed[l] := true;
        in_packet[l] := false;
        seen_last[l] := false;
      endif;
      if accept[l] then
        if w = WORDS + 1 then
          position[l] := 0;
          wire_pop(l);
        else
          position[l] := w + 1;
        endif;
      endif;
    endif;
  endfor;

  -- QUEUE READ LATENCY
  for l: Line do
    queue_ready[l] := queue_count[l] - (pushed[l] ? 1 : 0);
    entry_valid[l] := !popped[l] & !popped_last[l] & old_queue_ready[l] > 0;
    entry_settled[l] := old_entry_valid[l] & entry_valid[l];
    popped_last[l] := popped[l];
    start_ok[l] := !pushed[l] & !popped[l] & old_queue_ready[l] = old_queue_count[l]
                   & (old_queue_count[l] = 0 | old_entry_valid[l]) & old_queue_count[l] < QUEUE;
  endfor;

  for l: Line do
    drop_due[l] := drop_next[l];
  endfor;

  -- GAP TIMERS
  for l: Line do
    if !silent_wait[l] then quiet[l] := false; endif;
    silent_wait[l] := old_waiting & old_status[l] = S_SILENT;
  endfor;

  beat_pushed := false;
end;

-- EXCHANGE

ruleset fault_a: Fault; fault_b: Fault do
  rule "exchange sends a packet"
    sent < PACKETS
    & (up[0] | fault_a = F_NONE) & (up[1] | fault_b = F_NONE)
    & faults + (fault_a = F_NONE ? 0 : 1) + (fault_b = F_NONE ? 0 : 1) <= FAULTS
  ==>
  var f: Fault;
  begin
    true_seq[sent] := next_seq;
    for l: Line do
      f := (l = 0 ? fault_a : fault_b);
      if up[l] & f != F_LOST then
        wire[l][wire_count[l]].packet := sent;
        wire[l][wire_count[l]].seq := next_seq;
        if f = F_CORRUPT_SEQ then
          wire[l][wire_count[l]].seq := (next_seq + 1) % SPACE;
        elsif f = F_CORRUPT_FAR then
          wire[l][wire_count[l]].seq := (next_seq + 2) % SPACE;
        endif;
        wire[l][wire_count[l]].time := sent + 1;
        wire[l][wire_count[l]].good := (f = F_NONE);
        wire_count[l] := wire_count[l] + 1;
      endif;
      if f != F_NONE then faults := faults + 1; endif;
    endfor;
    sent := sent + 1;
    next_seq := (next_seq + 1) % SPACE;
  end;
end;

ruleset kind: Restart do
  rule "exchange restarts"
    !restarted & sent >= 1 & sent < PACKETS
  ==>
  begin
    restarted := true;
    -- a new session never reaches the old expected number within one skew
    if kind = R_BEHIND then
      next_seq := (FIRST + SPACE + 1 - PACKETS) % SPACE;
    else
      next_seq := (FIRST + SPACE / 2) % SPACE;
    endif;
  end;
end;

-- LINES

ruleset l: Line do
  rule "receive clock stops"
    up[l] & faults < FAULTS
  ==>
  begin
    up[l] := false;
    faults := faults + 1;
    for i: Packet do undefine wire[l][i]; endfor;
    wire_count[l] := 0;
    position[l] := 0;
  end;

  rule "line rejoins"
    !up[l] & !in_packet[l]
  ==>
  begin
    up[l] := true;
  end;

  rule "gap timeout expires"
    waiting() & status(l) = S_SILENT & silent_wait[l] & !quiet[l]
    -- the timeout is longer than the skew, so nothing is left in the FIFO
    & wire_count[l] = 0
  ==>
  begin
    quiet[l] := true;
  end;
end;

-- CLOCK

ruleset offer_a: boolean; offer_b: boolean; ready: boolean do
  rule "core clock"
    (!offer_a | (up[0] & wire_count[0] > 0)) & (!offer_b | (up[1] & wire_count[1] > 0))
  ==>
  var offer: array [Line] of boolean;
  begin
    offer[0] := offer_a;
    offer[1] := offer_b;
    clock(offer, ready);
  end;
end;

-- END OF RUN

function drained(): boolean;
begin
  return sent = PACKETS & central = C_IDLE & action = A_NONE & outq_count = 0
         & forall l: Line do
             wire_count[l] = 0 & queue_count[l] = 0 & !in_packet[l] & head_state[l] = H_EMPTY
           endforall;
end;

-- The toggle keeps a drained run from looking like a stuttering deadlock.
rule "run complete"
  drained()
==>
begin
  finished := !finished;
end;

startstate
begin
  finished := false;
  sent := 0;
  next_seq := FIRST;
  restarted := false;
  faults := 0;
  for p: Packet do
    undefine true_seq[p];
    confirmed[p] := false;
    committed[p] := false;
  endfor;
  for l: Line do
    up[l] := true;
    for i: Packet do undefine wire[l][i]; endfor;
    wire_count[l] := 0;
    position[l] := 0;
    in_packet[l] := false;
    seen_last[l] := false;
    write_ptr[l] := 0;
    used[l] := 0;
    for i: RingIndex do undefine ring[l][i]; endfor;
    for i: 0..QUEUE-1 do undefine queue[l][i]; endfor;
    queue_count[l] := 0;
    queue_ready[l] := 0;
    entry_valid[l] := false;
    entry_settled[l] := false;
    popped_last[l] := false;
    start_ok[l] := false;
    head_ptr[l] := 0;
    head_state[l] := H_EMPTY;
    undefine head_seq[l];
    undefine head_time[l];
    undefine class_reg[l];
    class_valid[l] := false;
    changed_last[l] := true;
    quiet[l] := false;
    silent_wait[l] := false;
    drop_due[l] := false;
  endfor;
  synced := false;
  undefine expected;
  last_time := 0;
  central := C_IDLE;
  undefine owner;
  undefine stream_ptr;
  read_pending := false;
  undefine read_word;
  copy_pending := false;
  undefine copy_word;
  after_reset := false;
  action := A_NONE;
  undefine action_line;
  for i: 0..OUTQ-1 do undefine outq[i]; endfor;
  outq_count := 0;
  beat_pushed := false;
  observed := O_IDLE;
  undefine observed_seq;
  undefine observed_line;
  undefine observed_expected;
  observed_synced := false;
  observed_after_reset := false;
  undefine observed_packet;
  observed_words := 0;
  observed_good := true;
  next_allowed := 0;
end;

invariant "owner has a loaded head"
  central != C_IDLE -> head_state[owner] = H_LOADED;

invariant "a line about to start has a loaded head"
  action = A_START -> head_state[action_line] = H_LOADED;

invariant "ring count matches pointers"
  forall l: Line do (head_ptr[l] + used[l]) % RING = write_ptr[l] endforall;

