-- Frame buffer swap pipeline, cycle level in clk_sram

const
  Words: 2;
  IdMax: 15;

  -- decided pipeline rules, numbered as in the ownership chapter
  Rule11MarkerInPipe: true;
  Rule12StartWaitsMarker: true;
  Rule13OneDecision: true;
  Rule14WordWaitsStart: true;
  Rule15EndAfterTake: true;

type
  BufId: 0..1;
  Id: 0..IdMax;
  WordIndex: 0..Words-1;
  WordCount: 0..Words;
  BufState: enum { FREE, WRITING, FULL, READING };

  HeadKind: enum { H_START, H_WORD, H_END, H_CUT };
  CommandKind: enum { C_WRITE, C_READ, C_END, C_CUT };
  Command: record
    kind: CommandKind;
    buffer: BufId;
    word: WordIndex;
    id: Id;
  end;

  Decision: record
    valid: boolean;
    buffer: BufId;
    id: Id;
    grant: boolean;
    release: BufId;
  end;

  SourceState: enum { OUTSIDE, INSIDE };
  ReaderState: enum { R_IDLE, R_WAIT, R_READING, R_ENDING, R_ABORT };

var
  -- acquisition FIFO head and the legal stream behind it
  source: SourceState;
  source_words: WordCount;
  head: HeadKind;
  head_word: WordIndex;

  -- ownership table and writer registers
  state: array [BufId] of BufState;
  number: array [BufId] of Id;
  write_buffer: BufId;
  write_id: Id;
  last_id: Id;

  -- table decisions awaiting commit
  start_decision: Decision;
  read_decision: Decision;
  end_decision: Decision;

  -- SRAM command pipeline, stage 2 drives DQ
  stage1: Command;
  stage2: Command;
  words: array [BufId] of array [WordIndex] of Id;

  -- bridge reader
  reader: ReaderState;
  read_buffer: BufId;
  read_id: Id;
  read_next: WordCount;
  delivered: Id;
  dropped_newest: Id;
  aborted: Id;

  -- bridge side of the packet: granted, last word in its FIFO, last word taken
  bridge_busy: boolean;
  bridge_id: Id;
  tail_ready: boolean;
  tail_taken: boolean;

  -- liveness witnesses
  frame_delivered: boolean;
  frame_completed: boolean;

function Other(b: BufId): BufId;
begin
  return 1 - b;
end;

procedure ClearDecision(var d: Decision);
begin
  d.valid := false;
  undefine d.buffer;
  undefine d.id;
  undefine d.grant;
  undefine d.release;
end;

function MarkerInFlight(): boolean;
begin
  return (!isundefined(stage1.kind) & (stage1.kind = C_END | stage1.kind = C_CUT))
       | (!isundefined(stage2.kind) & (stage2.kind = C_END | stage2.kind = C_CUT));
end;

function DecisionPending(): boolean;
begin
  return start_decision.valid | read_decision.valid | end_decision.valid;
end;

-- frame ids
-- Only order and equality of ids matter, so after every rule the live ids
-- are renamed to 0, 1, 2 ... keeping their order.
procedure Normalize();
var used: array [Id] of boolean;
var rename: array [Id] of Id;
var next: Id;
begin
  for i: Id do used[i] := false; end;
  used[last_id] := true;
  for b: BufId do
    if !isundefined(number[b]) then used[number[b]] := true; end;
    for w: WordIndex do
      if !isundefined(words[b][w]) then used[words[b][w]] := true; end;
    end;
  end;
  if !isundefined(write_id) then used[write_id] := true; end;
  if !isundefined(start_decision.id) then used[start_decision.id] := true; end;
  if !isundefined(read_decision.id) then used[read_decision.id] := true; end;
  if !isundefined(stage1.id) then used[stage1.id] := true; end;
  if !isundefined(stage2.id) then used[stage2.id] := true; end;
  if !isundefined(read_id) then used[read_id] := true; end;
  if !isundefined(delivered) then used[delivered] := true; end;
  if !isundefined(dropped_newest) then used[dropped_newest] := true; end;
  if !isundefined(aborted) then used[aborted] := true; end;
  if !isundefined(bridge_id) then used[bridge_id] := true; end;

  next := 0;
  for i: Id do
    if used[i] then
      rename[i] := next;
      if next < IdMax then next := next + 1; end;
    end;
  end;

  last_id := rename[last_id];
  for b: BufId do
    if !isundefined(number[b]) then number[b] := rename[number[b]]; end;
    for w: WordIndex do
      if !isundefined(words[b][w]) then words[b][w] := rename[words[b][w]]; end;
    end;
  end;
  if !isundefined(write_id) then write_id := rename[write_id]; end;
  if !isundefined(start_decision.id) then start_decision.id := rename[start_decision.id]; end;
  if !isundefined(read_decision.id) then read_decision.id := rename[read_decision.id]; end;
  if !isundefined(stage1.id) then stage1.id := rename[stage1.id]; end;
  if !isundefined(stage2.id) then stage2.id := rename[stage2.id]; end;
  if !isundefined(read_id) then read_id := rename[read_id]; end;
  if !isundefined(delivered) then delivered := rename[delivered]; end;
  if !isundefined(dropped_newest) then dropped_newest := rename[dropped_newest]; end;
  if !isundefined(aborted) then aborted := rename[aborted]; end;
  if !isundefined(bridge_id) then bridge_id := rename[bridge_id]; end;
end;

procedure NoteDrop(id: Id);
begin
  if !isundefined(aborted) then
    if aborted = id then undefine aborted; end;
  end;
  if isundefined(dropped_newest) then
    dropped_newest := id;
  elsif id > dropped_newest then
    dropped_newest := id;
  end;
end;

--------------------------------------------------------------------------
-- acquisition stream, one item waits at the FIFO head until taken

rule "source: frame start"
  isundefined(head) & source = OUTSIDE
==>
begin
  head := H_START;
  source := INSIDE;
  source_words := 0;
end;

rule "source: pixel word"
  isundefined(head) & source = INSIDE & source_words < Words
==>
begin
  head := H_WORD;
  head_word := source_words;
  source_words := source_words + 1;
end;

rule "source: frame complete"
  isundefined(head) & source = INSIDE & source_words = Words
==>
begin
  head := H_END;
  source := OUTSIDE;
  undefine source_words;
end;

rule "source: frame cut short"
  isundefined(head) & source = INSIDE
==>
begin
  head := H_CUT;
  source := OUTSIDE;
  undefine source_words;
end;

rule "reader: request"
  reader = R_IDLE & !bridge_busy
==>
begin
  reader := R_WAIT;
end;

--------------------------------------------------------------------------
-- one clk_sram cycle; reads_first picks the SRAM slot when both streams want it

ruleset reads_first: boolean do
rule "clock"
  true
==>
var table: array [BufId] of BufState;
var table_number: array [BufId] of Id;
var slot_used: boolean;
var decided: boolean;
var issue: Command;
var pick: BufId;
var land: Command;
var writer_wants: boolean;
var reader_wants: boolean;
var pending: boolean;
var start_pending: boolean;
var buffer_sampled: BufId;
var id_sampled: Id;
begin
  table := state;
  table_number := number;
  pending := DecisionPending();
  start_pending := start_decision.valid;
  undefine buffer_sampled;
  undefine id_sampled;
  if !isundefined(write_buffer) then
    buffer_sampled := write_buffer;
    id_sampled := write_id;
  end;
  frame_delivered := false;
  frame_completed := false;
  undefine issue;
  slot_used := false;
  decided := false;

  -- array access at stage 2
  land := stage2;
  if !isundefined(land.kind) then
    switch land.kind
    case C_WRITE:
      assert table[land.buffer] = WRITING "write landed in a buffer not WRITING";
      words[land.buffer][land.word] := land.id;
    case C_READ:
      assert words[land.buffer][land.word] = land.id "read returned a word of another frame";
      -- the last word enters the packet FIFO, unless its packet was aborted
      if land.word = Words - 1 & bridge_busy then
        tail_ready := true;
      end;
    case C_END:
      assert state[land.buffer] = WRITING "frame end on a buffer not WRITING";
      state[land.buffer] := FULL;
      number[land.buffer] := land.id;
      undefine write_buffer;
      undefine write_id;
      frame_completed := true;
    case C_CUT:
      assert state[land.buffer] = WRITING "frame cut on a buffer not WRITING";
      state[land.buffer] := FREE;
      undefine write_buffer;
      undefine write_id;
    end;
  end;

  -- commit last cycle's decisions
  if start_decision.valid then
    if state[start_decision.buffer] = FULL then
      NoteDrop(number[start_decision.buffer]);
    end;
    state[start_decision.buffer] := WRITING;
    undefine number[start_decision.buffer];
    write_buffer := start_decision.buffer;
    write_id := start_decision.id;
    ClearDecision(start_decision);
  end;
  if end_decision.valid then
    state[end_decision.buffer] := FREE;
    undefine number[end_decision.buffer];
    ClearDecision(end_decision);
    reader := R_IDLE;
    undefine read_buffer;
    undefine read_id;
    undefine read_next;
  end;
  if read_decision.valid then
    if read_decision.grant then
      if !isundefined(read_decision.release) then
        if state[read_decision.release] = FULL then
          NoteDrop(number[read_decision.release]);
        end;
        state[read_decision.release] := FREE;
        undefine number[read_decision.release];
      end;
      state[read_decision.buffer] := READING;
      reader := R_READING;
      read_buffer := read_decision.buffer;
      read_id := read_decision.id;
      read_next := 0;
      undefine aborted;
      bridge_busy := true;
      bridge_id := read_decision.id;
      tail_ready := false;
      tail_taken := false;
    else
      reader := R_IDLE;
    end;
    ClearDecision(read_decision);
  end;

  -- frame start decision on the table as sampled this cycle
  if !isundefined(head) & head = H_START
     & !(Rule12StartWaitsMarker & MarkerInFlight())
     & !(Rule13OneDecision & (pending | decided)) then
    if table[0] = FREE then pick := 0;
    elsif table[1] = FREE then pick := 1;
    elsif table[0] = FULL & table[1] = FULL then
      if table_number[0] < table_number[1] then pick := 0; else pick := 1; end;
    elsif table[0] = FULL then pick := 0;
    elsif table[1] = FULL then pick := 1;
    else
      error "frame start finds no buffer";
    end;
    start_decision.valid := true;
    start_decision.buffer := pick;
    last_id := last_id + 1;
    start_decision.id := last_id;
    decided := true;
    undefine head;
  end;

  -- an aborted packet waits for its reads in flight
  if reader = R_ABORT
     & (isundefined(stage1.kind) | stage1.kind != C_READ)
     & (isundefined(stage2.kind) | stage2.kind != C_READ) then
    reader := R_IDLE;
    undefine read_buffer;
    undefine read_id;
    undefine read_next;
  end;

  -- read end, once the bridge has taken the last word (rule 15)
  if reader = R_ENDING & !end_decision.valid & (tail_taken | !Rule15EndAfterTake)
     & !(Rule13OneDecision & (pending | decided)) then
    end_decision.valid := true;
    end_decision.buffer := read_buffer;
    decided := true;
  end;

  -- read start, newest FULL buffer, an older FULL one is released
  if reader = R_WAIT & !read_decision.valid
     & !(Rule13OneDecision & (pending | decided)) then
    read_decision.valid := true;
    if table[0] = FULL & table[1] = FULL then
      if table_number[0] > table_number[1] then pick := 0; else pick := 1; end;
      read_decision.release := Other(pick);
      read_decision.grant := true;
    elsif table[0] = FULL then
      pick := 0;
      read_decision.grant := true;
    elsif table[1] = FULL then
      pick := 1;
      read_decision.grant := true;
    else
      read_decision.grant := false;
    end;
    if read_decision.grant then
      assert isundefined(dropped_newest) | table_number[pick] > dropped_newest
        | (!isundefined(aborted) & table_number[pick] = aborted)
        "older frame kept over a newer one";
      read_decision.buffer := pick;
      read_decision.id := table_number[pick];
    end;
    decided := true;
  end;

  -- SRAM command slot
  writer_wants := !isundefined(head)
    & (head = H_WORD | (Rule11MarkerInPipe & (head = H_END | head = H_CUT)))
    & !(Rule14WordWaitsStart & start_pending);
  reader_wants := reader = R_READING & read_next < Words;

  if writer_wants & !(reader_wants & reads_first) then
    if isundefined(buffer_sampled) then error "pixel word with no buffer"; end;
    issue.buffer := buffer_sampled;
    issue.id := id_sampled;
    if head = H_WORD then
      issue.kind := C_WRITE;
      issue.word := head_word;
      undefine head_word;
    elsif head = H_END then
      issue.kind := C_END;
    else
      issue.kind := C_CUT;
    end;
    undefine head;
    slot_used := true;
  elsif reader_wants then
    issue.kind := C_READ;
    issue.buffer := read_buffer;
    issue.word := read_next;
    issue.id := read_id;
    read_next := read_next + 1;
    if read_next = Words then reader := R_ENDING; end;
    slot_used := true;
  end;

  -- end markers without the pipeline update the table at once
  if !Rule11MarkerInPipe & !isundefined(head) & (head = H_END | head = H_CUT) then
    if isundefined(write_buffer) then error "frame end with no buffer"; end;
    if head = H_END then
      state[write_buffer] := FULL;
      number[write_buffer] := write_id;
      frame_completed := true;
    else
      state[write_buffer] := FREE;
    end;
    undefine write_buffer;
    undefine write_id;
    undefine head;
  end;

  stage2 := stage1;
  stage1 := issue;
  Normalize();
end;
end;

--------------------------------------------------------------------------
-- bridge

rule "bridge: takes the last word"
  bridge_busy & tail_ready
==>
begin
  assert isundefined(delivered) | bridge_id > delivered "frames out of order";
  delivered := bridge_id;
  frame_delivered := true;
  bridge_busy := false;
  undefine bridge_id;
  tail_ready := false;
  tail_taken := true;
  Normalize();
end;

-- A bridge reset aborts the packet in progress. The store must still hold
-- its buffer, which returns to FULL and is offered again.
rule "bridge: reset"
  bridge_busy
==>
begin
  if !((reader = R_READING | reader = R_ENDING) & !end_decision.valid) then
    error "frame lost to a bridge reset";
  end;
  assert state[read_buffer] = READING "aborted buffer not READING";
  state[read_buffer] := FULL;
  number[read_buffer] := read_id;
  aborted := read_id;
  reader := R_ABORT;
  bridge_busy := false;
  undefine bridge_id;
  tail_ready := false;
  Normalize();
end;

--------------------------------------------------------------------------

startstate
begin
  source := OUTSIDE;
  undefine source_words;
  undefine head;
  undefine head_word;
  for b: BufId do
    state[b] := FREE;
    undefine number[b];
    undefine words[b];
  end;
  undefine write_buffer;
  undefine write_id;
  last_id := 0;
  ClearDecision(start_decision);
  ClearDecision(read_decision);
  ClearDecision(end_decision);
  undefine stage1;
  undefine stage2;
  reader := R_IDLE;
  undefine read_buffer;
  undefine read_id;
  undefine read_next;
  undefine delivered;
  undefine dropped_newest;
  undefine aborted;
  bridge_busy := false;
  undefine bridge_id;
  tail_ready := false;
  tail_taken := false;
  frame_delivered := false;
  frame_completed := false;
end;

--------------------------------------------------------------------------
-- ownership

invariant "at most one WRITING"
  !(state[0] = WRITING & state[1] = WRITING);

invariant "at most one READING"
  !(state[0] = READING & state[1] = READING);

invariant "writer register matches the table"
  forall b: BufId do
    (state[b] = WRITING) = (!isundefined(write_buffer) & write_buffer = b)
  endforall;

invariant "reader owns a READING buffer"
  (reader = R_READING | reader = R_ENDING) -> state[read_buffer] = READING;

invariant "no write in flight to a FULL or READING buffer"
  forall b: BufId do
    (state[b] = FULL | state[b] = READING) ->
      ((isundefined(stage1.kind) | stage1.kind != C_WRITE | stage1.buffer != b)
     & (isundefined(stage2.kind) | stage2.kind != C_WRITE | stage2.buffer != b))
  endforall;

invariant "FULL buffer holds exactly its frame"
  forall b: BufId do
    state[b] = FULL -> forall w: WordIndex do
      !isundefined(words[b][w]) & words[b][w] = number[b]
    endforall
  endforall;

-- deadlock freedom
liveness "a frame can still complete" frame_completed;
liveness "a frame can still be delivered" frame_delivered;
