-- Replay refill messages

const
  RING_SIZE: 2;
  FRAME_ENTRIES: 3;
  RECORDED_FRAMES: 2;
  GRANT_DEPTH: 2;
  GENERATIONS: 4;
  DISTURBANCES: 2;

  -- Fault switches. The checked model has true, 0, true, true, true.
  BOOKKEEPING: true;
  GUARD_SLACK: 0;
  PARTNER_DROPS: true;
  ABORT_COUNTS_HELD: true;
  DRAIN_BEFORE_REQUEST: true;

type
  Pointer: 0..2*RING_SIZE-1;
  Slot: 0..RING_SIZE-1;
  -- Counts reach past the ring size so that a broken guard shows up as an
  -- ownership error rather than a range error.
  Owed: 0..2*RING_SIZE+2;
  EntryIndex: 0..FRAME_ENTRIES-1;
  FrameIndex: 0..RECORDED_FRAMES-1;
  Generation: 0..GENERATIONS-1;
  GrantIndex: 0..GRANT_DEPTH-1;
  GrantCount: 0..GRANT_DEPTH;
  PartnerIndex: 0..2*RING_SIZE+1;

  -- Data carry the address they were read from, plus the grant that asked
  Tag: record
    generation: Generation;
    frame: FrameIndex;
    entry: EntryIndex;
  end;

  Grant: record
    restart: boolean;
    generation: Generation;
    expected_frame: FrameIndex;
  end;

var
  -- grant queue, head is the frame being read
  grants: array[GrantIndex] of Grant;
  grant_count: GrantCount;
  session: boolean;

  -- request side
  request_grant: GrantCount;
  request_entry: EntryIndex;
  request_frame: FrameIndex;
  request_valid: boolean;
  request_tag: Tag;
  outstanding: Owed;
  discard: Owed;

  -- read link partner, in order
  partner: array[PartnerIndex] of Tag;
  partner_count: Owed;

  -- ring
  ring: array[Slot] of Tag;
  write_pointer: Pointer;
  read_pointer: Pointer;
  read_entry: EntryIndex;

  -- checker state
  next_generation: Generation;
  last_expected_frame: FrameIndex;
  disturbances_left: 0..DISTURBANCES;

function entries(): Owed;
begin
  return (write_pointer + 2*RING_SIZE - read_pointer) % (2*RING_SIZE);
end;

function advance(p: Pointer): Pointer;
begin
  return (p + 1) % (2*RING_SIZE);
end;

procedure empty_ring();
begin
  undefine ring;
  read_pointer := write_pointer;
  read_entry := 0;
end;

procedure clear_grants();
begin
  undefine grants;
  grant_count := 0;
  request_grant := 0;
  request_entry := 0;
  undefine request_frame;
  session := false;
  undefine last_expected_frame;
end;

procedure drop_head_grant();
begin
  for i: GrantIndex do
    if i < GRANT_DEPTH - 1 then
      grants[i] := grants[i + 1];
    endif;
  endfor;
  undefine grants[GRANT_DEPTH - 1];
  grant_count := grant_count - 1;
  request_grant := request_grant - 1;
end;

procedure reset_all();
begin
  clear_grants();
  next_generation := 0;
  request_valid := false;
  undefine request_tag;
  outstanding := 0;
  discard := 0;
  undefine partner;
  partner_count := 0;
  write_pointer := 0;
  empty_ring();
end;

startstate "power up"
begin
  reset_all();
  disturbances_left := DISTURBANCES;
end;

-- Take pixel domain events, one per live VSYNC

rule "replay VSYNC event"
  grant_count < GRANT_DEPTH
==>
begin
  grants[grant_count].restart := !session;
  grants[grant_count].generation := next_generation;
  if session then
    last_expected_frame := (last_expected_frame + 1) % RECORDED_FRAMES;
  else
    last_expected_frame := 0;
  endif;
  grants[grant_count].expected_frame := last_expected_frame;
  grant_count := grant_count + 1;
  next_generation := (next_generation + 1) % GENERATIONS;
  session := true;
end;

-- The frames already taken are still fetched and played to their end.
rule "live VSYNC event"
  session
==>
begin
  session := false;
  undefine last_expected_frame;
  if request_grant = grant_count then
    undefine request_frame;
  endif;
end;

-- End the session at once on the pixel reset seen in the core
rule "session abort"
  disturbances_left > 0
==>
begin
  disturbances_left := disturbances_left - 1;
  if !ABORT_COUNTS_HELD & request_valid & outstanding > 0 then
    discard := discard + outstanding - 1;
  else
    discard := discard + outstanding;
  endif;
  outstanding := 0;
  clear_grants();
  empty_ring();
end;

-- Reset the core and the partner together
rule "core reset"
  disturbances_left > 0
==>
var
  kept: Owed;
  held: array[PartnerIndex] of Tag;
begin
  disturbances_left := disturbances_left - 1;
  kept := partner_count;
  held := partner;
  reset_all();
  if !PARTNER_DROPS then
    partner := held;
    partner_count := kept;
  endif;
end;

-- Issue requests

rule "issue request"
  !request_valid
  & request_grant < grant_count
  & (discard = 0 | !DRAIN_BEFORE_REQUEST)
  & outstanding + entries() < RING_SIZE + GUARD_SLACK
==>
begin
  if request_entry = 0 then
    if grants[request_grant].restart then
      request_frame := 0;
    else
      request_frame := (request_frame + 1) % RECORDED_FRAMES;
    endif;
  endif;

  request_valid := true;
  request_tag.generation := grants[request_grant].generation;
  request_tag.frame := request_frame;
  request_tag.entry := request_entry;
  outstanding := outstanding + 1;

  if request_entry = FRAME_ENTRIES - 1 then
    request_entry := 0;
    request_grant := request_grant + 1;
    if !session & request_grant = grant_count then
      undefine request_frame;
    endif;
  else
    request_entry := request_entry + 1;
  endif;
end;

rule "partner accepts request"
  request_valid
==>
begin
  assert partner_count <= 2*RING_SIZE + 1 "partner queue overflow";
  partner[partner_count] := request_tag;
  partner_count := partner_count + 1;
  request_valid := false;
  undefine request_tag;
end;

-- Accept each response in the cycle it arrives
rule "partner returns response"
  partner_count > 0
==>
var
  response: Tag;
  slot: Slot;
begin
  response := partner[0];
  for i: PartnerIndex do
    if i < 2*RING_SIZE + 1 then
      partner[i] := partner[i + 1];
    endif;
  endfor;
  undefine partner[2*RING_SIZE + 1];
  partner_count := partner_count - 1;

  if discard > 0 then
    discard := discard - 1;
  else
    if outstanding = 0 then
      error "response with no request outstanding";
    endif;
    slot := write_pointer % RING_SIZE;
    if !isundefined(ring[slot].entry) then
      error "ring entry overwritten before it was read";
    endif;
    ring[slot] := response;
    write_pointer := advance(write_pointer);
    outstanding := outstanding - 1;
  endif;
end;

-- Read into the replay FIFO, which may stall at will

rule "read entry into replay FIFO"
  entries() > 0
==>
var
  slot: Slot;
begin
  slot := read_pointer % RING_SIZE;
  if isundefined(ring[slot].entry) then
    error "ring entry read before it was written";
  endif;
  if grant_count = 0 then
    error "ring entry with no frame granted";
  endif;
  assert ring[slot].generation = grants[0].generation "entry belongs to another grant";
  assert ring[slot].frame = grants[0].expected_frame "entry from the wrong frame";
  assert ring[slot].entry = read_entry "entry out of order";

  undefine ring[slot];
  read_pointer := advance(read_pointer);
  if read_entry = FRAME_ENTRIES - 1 then
    read_entry := 0;
    drop_head_grant();
  else
    read_entry := read_entry + 1;
  endif;
end;

-- Check ownership, data, order and progress

invariant "requests owed plus entries stored stay within the ring"
  BOOKKEEPING -> outstanding + discard + entries() <= RING_SIZE;

invariant "partner owes what the engine counts"
  BOOKKEEPING -> partner_count + (request_valid ? 1 : 0) = outstanding + discard;

invariant "nothing outlives its grants"
  BOOKKEEPING -> (grant_count = 0 -> (outstanding = 0 & entries() = 0));

liveness "granted frames and discards finish"
  grant_count = 0 & discard = 0 & partner_count = 0;

cover "guard holds back a granted frame"
  entries() = RING_SIZE & request_grant < grant_count;

cover "response discarded while a new frame is granted"
  discard > 0 & grant_count > 0;

cover "new session fetched behind the old one"
  grant_count = 2 & grants[1].restart & request_grant = 1 & request_entry > 0;
