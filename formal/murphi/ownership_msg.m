-- Frame buffer ownership, message level

const
  AcqDepth: 3;
  NumMax: 15;
  DropMax: 2;

type
  BufId: 0..1;
  Num: 0..NumMax;
  DropCount: 0..DropMax;
  BufState: enum { FREE, WRITING, FULL, READING };

  -- what the SRAM holds in a buffer
  Content: record
    frame: Num;
    complete: boolean;
    first: boolean;
  end;

  AcqKind: enum { M_START, M_END, M_CUT, M_FREEZE };
  AcqIndex: 0..AcqDepth-1;
  AcqCount: 0..AcqDepth;

  SeqState: enum { S_WAIT, S_FRAME, S_FROZEN };
  ReaderState: enum { R_IDLE, R_REQUEST, R_READING };
  HostState: enum { H_IDLE, H_REQUEST, H_READBACK, H_UNFREEZE };
  ReplyKind: enum { GRANT, NONE };

var
  -- sequencer, clk_dp
  seq: SeqState;
  freeze_request: boolean;
  release: boolean;

  -- acquisition FIFO to the frame store, in order with the data
  acq: array [AcqIndex] of AcqKind;
  acq_count: AcqCount;

  -- frame store, clk_sram
  state: array [BufId] of BufState;
  number: array [BufId] of Num;
  header_first: array [BufId] of boolean;
  writing: BufId;
  completed: Num;
  dropped: DropCount;
  first: boolean;
  frozen: boolean;
  average_fresh: boolean;
  capture: BufId;
  last_complete: BufId;
  iq_valid: boolean;
  readback_active: boolean;
  readback_buffer: BufId;
  readback_expect: Num;

  -- SRAM contents
  content: array [BufId] of Content;
  iq: array [BufId] of Content;

  -- bridge reader, clk_bridge
  reader: ReaderState;
  read_request: boolean;
  reply_valid: boolean;
  reply_kind: ReplyKind;
  reply_buffer: BufId;
  reply_number: Num;
  reply_first: boolean;
  reading: BufId;
  reading_number: Num;
  delivered: Num;
  dropped_newest: Num;
  aborted: Num;             -- frame returned to FULL by a bridge reset

  -- host readback commands
  host: HostState;
  readback_request: boolean;
  readback_reply_valid: boolean;
  readback_accepted: boolean;
  readback_done: boolean;

-- frame FIFO
procedure Send(kind: AcqKind);
begin
  assert acq_count < AcqDepth "acquisition FIFO overflow";
  acq[acq_count] := kind;
  acq_count := acq_count + 1;
end;

procedure Pop();
begin
  for i: AcqIndex do
    if i < acq_count - 1 then
      acq[i] := acq[i + 1];
    end;
  end;
  acq_count := acq_count - 1;
  undefine acq[acq_count];
end;

function AcqSpace(n: AcqCount): boolean;
begin
  return acq_count + n <= AcqDepth;
end;

-- frame numbers
-- Only order and equality of frame numbers matter, so after every rule the
-- live numbers are renamed to 0, 1, 2 ... keeping their order. The frame in
-- progress carries completed + 1 and keeps that distance.
procedure Mark(var used: array [Num] of boolean; n: Num);
begin
  used[n] := true;
end;

procedure Normalize();
var used: array [Num] of boolean;
var rename: array [Num] of Num;
var next: Num;
begin
  for n: Num do used[n] := false; end;
  Mark(used, completed);
  for b: BufId do
    if !isundefined(number[b]) then Mark(used, number[b]); end;
    if !isundefined(content[b].frame) then
      if content[b].frame <= completed then Mark(used, content[b].frame); end;
    end;
    if !isundefined(iq[b].frame) then
      if iq[b].frame <= completed then Mark(used, iq[b].frame); end;
    end;
  end;
  if !isundefined(readback_expect) then Mark(used, readback_expect); end;
  if !isundefined(reply_number) then Mark(used, reply_number); end;
  if !isundefined(reading_number) then Mark(used, reading_number); end;
  if !isundefined(delivered) then Mark(used, delivered); end;
  if !isundefined(dropped_newest) then Mark(used, dropped_newest); end;
  if !isundefined(aborted) then Mark(used, aborted); end;

  next := 0;
  for n: Num do
    if used[n] then
      rename[n] := next;
      next := next + 1;
    end;
  end;
  rename[completed + 1] := rename[completed] + 1;

  completed := rename[completed];
  for b: BufId do
    if !isundefined(number[b]) then number[b] := rename[number[b]]; end;
    if !isundefined(content[b].frame) then content[b].frame := rename[content[b].frame]; end;
    if !isundefined(iq[b].frame) then iq[b].frame := rename[iq[b].frame]; end;
  end;
  if !isundefined(readback_expect) then readback_expect := rename[readback_expect]; end;
  if !isundefined(reply_number) then reply_number := rename[reply_number]; end;
  if !isundefined(reading_number) then reading_number := rename[reading_number]; end;
  if !isundefined(delivered) then delivered := rename[delivered]; end;
  if !isundefined(dropped_newest) then dropped_newest := rename[dropped_newest]; end;
  if !isundefined(aborted) then aborted := rename[aborted]; end;
end;

function Other(b: BufId): BufId;
begin
  return 1 - b;
end;

function HasState(s: BufState): boolean;
begin
  return exists b: BufId do state[b] = s endexists;
end;

procedure Drop(b: BufId);
begin
  if dropped < DropMax then dropped := dropped + 1; end;
  if isundefined(dropped_newest) then
    dropped_newest := number[b];
  elsif number[b] > dropped_newest then
    dropped_newest := number[b];
  end;
  if !isundefined(aborted) then
    if aborted = number[b] then undefine aborted; end;
  end;
  undefine number[b];
  undefine header_first[b];
end;

-- Rule 2: with both buffers FULL the writer drops the older frame.
function WriterMayTake(b: BufId): boolean;
begin
  if state[b] = FREE then return true; end;
  if state[b] != FULL then return false; end;
  if state[Other(b)] = FREE then return false; end;
  if state[Other(b)] = FULL then return number[b] < number[Other(b)]; end;
  return true;
end;

--------------------------------------------------------------------------
-- sequencer

rule "frame sync, start"
  seq = S_WAIT & !freeze_request & AcqSpace(1)
==>
begin
  Send(M_START);
  seq := S_FRAME;
end;

rule "freeze while waiting"
  seq = S_WAIT & freeze_request & AcqSpace(1)
==>
begin
  Send(M_FREEZE);
  seq := S_FROZEN;
end;

rule "last transmit done"
  seq = S_FRAME & AcqSpace(2)
==>
begin
  Send(M_END);
  if freeze_request then
    Send(M_FREEZE);
    seq := S_FROZEN;
  else
    seq := S_WAIT;
  end;
end;

rule "frame sync, cut short"
  seq = S_FRAME & AcqSpace(2)
==>
begin
  Send(M_CUT);
  if freeze_request then
    Send(M_FREEZE);
    seq := S_FROZEN;
  else
    Send(M_START);
  end;
end;

rule "host freeze"
  host = H_IDLE & !freeze_request
==>
begin
  freeze_request := true;
end;

rule "host unfreeze"
  host = H_IDLE & freeze_request
==>
begin
  host := H_UNFREEZE;
end;

rule "sequencer released"
  seq = S_FROZEN & release
==>
begin
  release := false;
  seq := S_WAIT;
end;

--------------------------------------------------------------------------
-- frame store: acquisition messages

ruleset b: BufId do
  rule "store: frame start"
    acq_count > 0 & acq[0] = M_START & isundefined(writing) & !frozen & WriterMayTake(b)
  ==>
  begin
    if state[b] = FULL then Drop(b); end;
    state[b] := WRITING;
    writing := b;
    content[b].frame := completed + 1;
    content[b].complete := false;
    content[b].first := first;
    iq[capture].frame := completed + 1;
    iq[capture].complete := false;
    undefine iq[capture].first;
    assert !first -> average_fresh "stale average blended";
    Pop();
    Normalize();
  end;
end;

rule "store: frame start unexpected"
  acq_count > 0 & acq[0] = M_START
  & (!isundefined(writing) | frozen | !exists b: BufId do WriterMayTake(b) endexists)
==>
begin
  error "frame start unexpected";
end;

rule "store: frame end"
  acq_count > 0 & acq[0] = M_END
==>
begin
  if isundefined(writing) then error "frame end while not writing"; end;
  assert state[writing] = WRITING "frame end on a buffer not WRITING";
  completed := completed + 1;
  state[writing] := FULL;
  number[writing] := completed;
  header_first[writing] := first;
  content[writing].complete := true;
  undefine writing;

  -- Rule 5: I/Q buffers swap only here
  iq[capture].complete := true;
  last_complete := capture;
  iq_valid := true;
  capture := Other(capture);
  assert !(readback_active & capture = readback_buffer) "capture aimed at the readback buffer";

  first := false;
  average_fresh := true;
  Pop();
  Normalize();
end;

rule "store: frame cut short"
  acq_count > 0 & acq[0] = M_CUT
==>
begin
  if isundefined(writing) then error "frame cut while not writing"; end;
  state[writing] := FREE;
  undefine writing;
  Pop();
  Normalize();
end;

rule "store: freeze"
  acq_count > 0 & acq[0] = M_FREEZE
==>
begin
  if frozen | !isundefined(writing) then error "freeze not at a frame boundary"; end;
  frozen := true;
  Pop();
end;

-- Rule 9: the store executes unfreeze once freeze is effective.
rule "store: unfreeze"
  host = H_UNFREEZE & frozen
==>
begin
  if readback_active then error "unfreeze during an I/Q readback"; end;
  frozen := false;
  first := true;
  average_fresh := false;
  freeze_request := false;
  release := true;
  host := H_IDLE;
end;

--------------------------------------------------------------------------
-- frame store: reader handshake

-- Rule 3: grant the newest FULL buffer and drop an older FULL one.
rule "store: read request"
  read_request & !reply_valid
==>
var pick: BufId;
begin
  read_request := false;
  reply_valid := true;
  if !HasState(FULL) then
    reply_kind := NONE;
  else
    if state[0] = FULL & state[1] = FULL then
      if number[0] > number[1] then pick := 0; else pick := 1; end;
      state[Other(pick)] := FREE;
      Drop(Other(pick));
    elsif state[0] = FULL then
      pick := 0;
    else
      pick := 1;
    end;
    if HasState(READING) then error "read grant while reading"; end;
    -- a frame aborted by a bridge reset is offered again even if a newer
    -- one was dropped meanwhile, because it was READING when the writer
    -- needed a buffer
    assert isundefined(dropped_newest) | number[pick] > dropped_newest
      | (!isundefined(aborted) & number[pick] = aborted) "older frame kept over a newer one";
    undefine aborted;
    state[pick] := READING;
    reply_kind := GRANT;
    reply_buffer := pick;
    reply_number := number[pick];
    reply_first := header_first[pick];
  end;
  Normalize();
end;

rule "store: read end"
  reader = R_READING & isundefined(reading_number)
==>
begin
  if state[reading] != READING then error "read end on a buffer not READING"; end;
  state[reading] := FREE;
  undefine number[reading];
  undefine header_first[reading];
  undefine reading;
  reader := R_IDLE;
end;

--------------------------------------------------------------------------
-- bridge reader

rule "reader: start packet"
  reader = R_IDLE & !read_request & !reply_valid
==>
begin
  read_request := true;
  reader := R_REQUEST;
end;

rule "reader: reply"
  reader = R_REQUEST & reply_valid
==>
begin
  if reply_kind = GRANT then
    reading := reply_buffer;
    reading_number := reply_number;
    assert content[reading].complete "torn frame delivered";
    assert content[reading].frame = reading_number "frame number does not match its data";
    assert content[reading].first = reply_first "first-frame flag does not match";
    reader := R_READING;
  else
    reader := R_IDLE;
  end;
  reply_valid := false;
  undefine reply_kind;
  undefine reply_buffer;
  undefine reply_number;
  undefine reply_first;
  Normalize();
end;

-- Rule 15: the bridge has taken the last word, the store is told by the
-- read end rule. Only now is the frame delivered.
rule "reader: last word"
  reader = R_READING & !isundefined(reading_number)
==>
begin
  assert content[reading].complete & content[reading].frame = reading_number
    "frame overwritten while read";
  assert isundefined(delivered) | reading_number > delivered "frames out of order";
  delivered := reading_number;
  undefine reading_number;
  Normalize();
end;

-- A bridge reset aborts a packet whose last word the bridge has not taken,
-- or a grant still on its way. The store returns the buffer to FULL.
rule "bridge reset while reading"
  reader = R_READING & !isundefined(reading_number)
==>
begin
  if state[reading] != READING then error "aborted frame is no longer held"; end;
  state[reading] := FULL;
  aborted := number[reading];
  undefine reading;
  undefine reading_number;
  reader := R_IDLE;
  Normalize();
end;

rule "bridge reset with a grant in flight"
  reader = R_REQUEST & reply_valid & reply_kind = GRANT
==>
begin
  if state[reply_buffer] != READING then error "aborted frame is no longer held"; end;
  state[reply_buffer] := FULL;
  aborted := number[reply_buffer];
  reply_valid := false;
  undefine reply_kind;
  undefine reply_buffer;
  undefine reply_number;
  undefine reply_first;
  reader := R_IDLE;
  Normalize();
end;

--------------------------------------------------------------------------
-- I/Q readback

rule "host: readback command"
  host = H_IDLE & !readback_request & !readback_reply_valid
==>
begin
  readback_request := true;
  host := H_REQUEST;
end;

-- Rule 8: readback only once freeze has taken effect and a frame completed.
rule "store: readback command"
  readback_request
==>
begin
  readback_request := false;
  readback_reply_valid := true;
  if frozen & iq_valid then
    if readback_active then error "second readback while one is active"; end;
    readback_active := true;
    readback_buffer := last_complete;
    readback_expect := completed;
    readback_accepted := true;
  else
    readback_accepted := false;
  end;
  Normalize();
end;

rule "host: readback reply"
  host = H_REQUEST & readback_reply_valid
==>
begin
  readback_reply_valid := false;
  if readback_accepted then
    host := H_READBACK;
    readback_done := false;
  else
    host := H_IDLE;
  end;
  undefine readback_accepted;
end;

rule "host: readback words"
  host = H_READBACK & !readback_done
==>
begin
  assert iq[readback_buffer].complete & iq[readback_buffer].frame = readback_expect
    "I/Q readback does not hold the last complete frame";
  readback_done := true;
end;

rule "store: readback done"
  host = H_READBACK & readback_done
==>
begin
  if !readback_active then error "readback done while none active"; end;
  readback_active := false;
  undefine readback_buffer;
  undefine readback_expect;
  undefine readback_done;
  host := H_IDLE;
  Normalize();
end;

--------------------------------------------------------------------------

startstate
begin
  seq := S_WAIT;
  freeze_request := false;
  release := false;
  undefine acq;
  acq_count := 0;

  for b: BufId do
    state[b] := FREE;
    undefine number[b];
    undefine header_first[b];
    undefine content[b];
    undefine iq[b];
  end;
  undefine writing;
  completed := 0;
  dropped := 0;
  first := true;
  frozen := false;
  average_fresh := false;
  capture := 0;
  last_complete := 1;
  iq_valid := false;
  readback_active := false;
  undefine readback_buffer;
  undefine readback_expect;

  reader := R_IDLE;
  read_request := false;
  reply_valid := false;
  undefine reply_kind;
  undefine reply_buffer;
  undefine reply_number;
  undefine reply_first;
  undefine reading;
  undefine reading_number;
  undefine delivered;
  undefine dropped_newest;
  undefine aborted;

  host := H_IDLE;
  readback_request := false;
  readback_reply_valid := false;
  undefine readback_accepted;
  undefine readback_done;
end;

--------------------------------------------------------------------------
-- ownership

invariant "at most one WRITING"
  !(state[0] = WRITING & state[1] = WRITING);

invariant "at most one READING"
  !(state[0] = READING & state[1] = READING);

invariant "writer owns a WRITING buffer"
  forall b: BufId do (state[b] = WRITING) = (!isundefined(writing) & writing = b) endforall;

invariant "reader owns a READING buffer"
  reader = R_READING -> state[reading] = READING;

invariant "writer never writes the buffer being read"
  !(isundefined(writing) | isundefined(reading)) -> writing != reading;

invariant "FULL buffer holds its complete frame"
  forall b: BufId do
    state[b] = FULL -> (content[b].complete & content[b].frame = number[b])
  endforall;

invariant "capture never aimed at the kept I/Q buffer"
  capture != last_complete;

invariant "frozen store writes nothing"
  frozen -> isundefined(writing);

-- deadlock freedom
liveness "a frame can still be written" seq = S_FRAME;
liveness "a frame can still be read" reader = R_READING;
liveness "a readback can still run" host = H_READBACK;
