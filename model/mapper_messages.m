-- =============================================================================
-- mapper_messages.m
-- Message model of one engine's flow path
-- =============================================================================
--
-- One engine at the smallest size at which requests meet: two flows, two
-- units per flow, a calendar of two slots in two banks, frames of two beats
-- with up to two data bytes, and a server FIFO that holds one frame. A unit
-- is one block and three stream bits, and a byte is two bits, so that bytes
-- straddle units as 8-bit bytes straddle 257-bit units.
--
-- Left out, and why:
--   * Idle deletion, tokens and the high mark. The client may send a kept
--     block at any time, which covers every rate they allow.
--   * Grouping four blocks into a unit, the write queue, pointer laps, bank
--     conflicts and the context loops, which the pipeline model checks. A
--     unit enters its flow buffer as it arrives, and each buffer is kept
--     relative to its head.
--   * Flow sharing inside a slot, header bytes, sequence numbers and table
--     writes. Rates are whole bytes per frame.
--   * Port timing. Each synchronized signal is seen after any delay, on its
--     own, but never ahead of a pointer step that its side made before it.
--   * A reset that moves a FIFO pointer. Pointers are kept through a reset of
--     either domain, so their power-up value is left to the reset simulation.
--   * A FIFO deeper than one frame, and more than two resets in one run.
--     Progress is checked once no reset is left.
--   * A core reset shorter than a crossing. The interface holds a reset
--     input low for at least 32 ns (section 11.1), several times the delay
--     of any synchronizer, so a core reset ends only once each side has seen
--     the other's levels.

const
  FLOW_COUNT      : 2;
  ENTRY_COUNT     : 2;
  UNIT_BITS       : 3;
  BYTE_BITS       : 2;
  FRAME_BYTES     : 2;
  FRAME_BEATS     : 2;
  FIFO_WORDS      : 2;
  SLOT_COUNT      : 2;
  RESET_BUDGET    : 2;

type
  flow_t          : 0..FLOW_COUNT-1;
  unit_t          : -ENTRY_COUNT..ENTRY_COUNT;
  entry_t         : 0..ENTRY_COUNT-1;
  held_t          : 0..ENTRY_COUNT;
  offset_t        : 0..UNIT_BITS-1;
  bytes_t         : 0..FRAME_BYTES;
  accumulator_t   : 0..FRAME_BYTES;
  slot_t          : 0..SLOT_COUNT-1;
  bank_t          : 0..1;
  word_t          : 0..FIFO_WORDS-1;
  word_count_t    : 0..FIFO_WORDS;
  beat_t          : 0..FRAME_BEATS-1;
  budget_t        : 0..RESET_BUDGET;

  builder_state_t : enum { BUILDER_IDLE, BUILDER_WRITE };
  writer_state_t  : enum { WRITER_RUN, WRITER_HOLD, WRITER_RELEASE };
  reader_state_t  : enum { READER_RUN, READER_SEND, READER_FOLLOW,
                           READER_RESET, READER_WAIT };

  -- unit is undefined while the entry is free
  entry_content_t : record
    held : boolean;
    unit : unit_t;
  end;

  -- behind counts the units freed since the frame's lookup
  frame_t : record
    flow   : flow_t;
    count  : bytes_t;
    offset : offset_t;
    behind : held_t;
    free   : held_t;
    units  : held_t;
    beat   : beat_t;
  end;

var
  -- Core domain
  core_in_reset     : boolean;
  entry             : array [flow_t] of array [entry_t] of entry_content_t;

  slot              : slot_t;
  active_bank       : bank_t;
  switch_pending    : boolean;
  frame_outstanding : boolean;
  offset            : array [flow_t] of offset_t;
  accumulator       : array [flow_t] of accumulator_t;

  issue_valid       : boolean;
  issue             : frame_t;
  free_valid        : boolean;
  free_flow         : flow_t;
  free_count        : held_t;
  done_valid        : boolean;
  builder           : builder_state_t;
  frame             : frame_t;

  writer            : writer_state_t;
  core_hold         : boolean;
  reset_in_release  : boolean;
  seen_otn_hold     : boolean;
  seen_flush_report : boolean;
  reads_unseen      : word_count_t;

  -- Server FIFO from the read pointer on, never reset
  word              : array [word_t] of beat_t;
  word_count        : word_count_t;

  -- Otn domain
  reader            : reader_state_t;
  flush_report      : boolean;
  send_beat         : beat_t;
  seen_core_hold    : boolean;
  writes_unseen     : word_count_t;

  -- Reference state
  next_unit         : array [flow_t] of unit_t;
  stream_offset     : array [flow_t] of offset_t;
  resets_left       : budget_t;

-- =============================================================================
-- Provisioning
-- =============================================================================

-- Bank 1 gives flow 0 both slots at the full frame rate and takes flow 1 out
-- of the calendar, so a switch raises one live flow and stops another.
function CalendarFlow(bank : bank_t; position : slot_t) : flow_t;
begin
  if bank = 0 then
    return position;
  endif;
  return 0;
end;

function FrameRate(bank : bank_t; flow : flow_t) : bytes_t;
begin
  if bank = 1 & flow = 0 then
    return FRAME_BYTES;
  endif;
  return 1;
end;

-- =============================================================================
-- Functions
-- =============================================================================

function Held(flow : flow_t) : held_t;
var
  count : held_t;
begin
  count := 0;
  for e : entry_t do
    if entry[flow][e].held then
      count := count + 1;
    endif;
  endfor;
  return count;
end;

function Minimum(a : 0..4; b : 0..4) : 0..4;
begin
  if a < b then
    return a;
  endif;
  return b;
end;

-- Renumber a flow's units once count of them have left its stream
procedure Renumber(flow : flow_t; count : held_t);
begin
  for e : entry_t do
    if entry[flow][e].held then
      entry[flow][e].unit := entry[flow][e].unit - count;
    endif;
  endfor;
  next_unit[flow] := next_unit[flow] - count;
end;

-- =============================================================================
-- Flow buffer
-- =============================================================================

procedure ApplyFree(flow : flow_t; count : held_t);
begin
  assert count <= Held(flow) "free of more units than the flow holds";
  for e : entry_t do
    if e < count then
      assert entry[flow][e].held "free of an entry that is not held";
      assert entry[flow][e].unit < 0 "free of a unit whose data has not left";
    endif;
  endfor;

  -- Shift the entries so that the head stays at entry 0
  for e : entry_t do
    if e + count < ENTRY_COUNT then
      entry[flow][e] := entry[flow][e + count];
    else
      entry[flow][e].held := false;
      undefine entry[flow][e].unit;
    endif;
  endfor;

  -- A frame looked up before this free reads from the old head
  if issue_valid & issue.flow = flow then
    issue.behind := issue.behind + count;
  endif;
end;

-- =============================================================================
-- Scheduler
-- =============================================================================

procedure Issue();
var
  flow      : flow_t;
  available : 0..4;
  count     : bytes_t;
  bits      : 0..7;
begin
  assert !issue_valid "issue while a frame is still offered";
  assert !frame_outstanding "second frame outstanding";

  -- Bank switch at the multiframe boundary
  if slot = 0 & switch_pending then
    active_bank := 1 - active_bank;
    switch_pending := false;
  endif;

  -- Data count capped at the complete bytes held
  flow := CalendarFlow(active_bank, slot);
  assert Held(flow) * UNIT_BITS >= offset[flow] "stream offset beyond the held units";
  available := (Held(flow) * UNIT_BITS - offset[flow]) / BYTE_BITS;
  count := Minimum(Minimum(accumulator[flow] + FrameRate(active_bank, flow), FRAME_BYTES), available);
  accumulator[flow] := Minimum(accumulator[flow] + FrameRate(active_bank, flow) - count, FRAME_BYTES);

  bits := offset[flow] + BYTE_BITS * count;
  issue_valid := true;
  issue.flow := flow;
  issue.count := count;
  issue.offset := offset[flow];
  issue.behind := 0;
  issue.free := bits / UNIT_BITS;
  if count = 0 then
    issue.units := 0;
  else
    issue.units := (bits + UNIT_BITS - 1) / UNIT_BITS;
  endif;
  issue.beat := 0;
  offset[flow] := bits % UNIT_BITS;

  frame_outstanding := true;
  slot := (slot + 1) % SLOT_COUNT;
end;

-- =============================================================================
-- Frame builder
-- =============================================================================

-- The frame's data has left its flow. Its units are freed, and done follows
-- the free so that the next lookup sees the new head.
procedure FinishReads();
begin
  Renumber(frame.flow, frame.free);
  stream_offset[frame.flow] := (frame.offset + BYTE_BITS * frame.count) % UNIT_BITS;
  assert !free_valid "free while a free is pending";
  free_valid := true;
  free_flow := frame.flow;
  free_count := frame.free;
end;

procedure ReadUnits();
var
  e : 0..2*ENTRY_COUNT;
begin
  for i : held_t do
    if i < frame.units then
      assert i >= frame.behind "read of a unit already freed";
      e := i - frame.behind;
      assert e < ENTRY_COUNT & entry[frame.flow][e].held "read of an entry that is not held";
      assert entry[frame.flow][e].unit = i "unit lost, repeated or out of order";
    endif;
  endfor;
end;

procedure DropFrame();
begin
  builder := BUILDER_IDLE;
  undefine frame;
end;

-- =============================================================================
-- Reactions to synchronized indications
-- =============================================================================

-- Each side acts in the cycle in which it sees a new level
procedure CoreReacts();
begin
  -- Frames built while the otn side is in reset are dropped
  if !core_in_reset & seen_otn_hold & builder != BUILDER_IDLE then
    DropFrame();
  endif;

  switch writer
  case WRITER_RUN:
    if seen_otn_hold then
      writer := WRITER_HOLD;
      core_hold := true;
    endif;
  case WRITER_HOLD:
    if !core_in_reset & seen_flush_report & !seen_otn_hold then
      writer := WRITER_RELEASE;
      core_hold := false;
    endif;
  case WRITER_RELEASE:
    if seen_otn_hold then
      writer := WRITER_HOLD;
      core_hold := true;
    elsif !seen_flush_report then
      writer := WRITER_RUN;
    endif;
  endswitch;
end;

procedure OtnReacts();
begin
  if reader = READER_RUN & seen_core_hold then
    reader := READER_FOLLOW;
  endif;
end;

-- =============================================================================
-- Core domain reset
-- =============================================================================

procedure ResetCore();
begin
  core_in_reset := true;
  for f : flow_t do
    for e : entry_t do
      entry[f][e].held := false;
      undefine entry[f][e].unit;
    endfor;

    -- Software rewrites every egress context after the reset
    offset[f] := 0;
    accumulator[f] := 0;
    next_unit[f] := 0;
    stream_offset[f] := 0;
  endfor;

  slot := 0;
  active_bank := 0;
  switch_pending := false;
  frame_outstanding := false;
  issue_valid := false;
  undefine issue;
  free_valid := false;
  undefine free_flow;
  undefine free_count;
  done_valid := false;
  builder := BUILDER_IDLE;
  undefine frame;

  -- The hold rises at once, also in the middle of a release
  reset_in_release := (writer = WRITER_RELEASE);
  writer := WRITER_HOLD;
  core_hold := true;
end;

-- =============================================================================
-- Start
-- =============================================================================

startstate "both domains just out of reset"
begin
  writer := WRITER_HOLD;
  ResetCore();
  core_in_reset := false;
  writer := WRITER_RUN;
  core_hold := false;
  reset_in_release := false;
  seen_otn_hold := false;
  seen_flush_report := false;
  reads_unseen := 0;

  undefine word;
  word_count := 0;

  reader := READER_RUN;
  flush_report := false;
  undefine send_beat;
  seen_core_hold := false;
  writes_unseen := 0;

  resets_left := RESET_BUDGET;
end;

-- =============================================================================
-- Client and transcoder
-- =============================================================================

-- A unit for a full flow is dropped and counted, which changes nothing here
ruleset f : flow_t do
  rule "client block"
    !core_in_reset & Held(f) < ENTRY_COUNT
  ==>
  var
    tail : entry_t;
  begin
    tail := Held(f);
    entry[f][tail].held := true;
    entry[f][tail].unit := next_unit[f];
    next_unit[f] := next_unit[f] + 1;
  end;
endruleset;

-- =============================================================================
-- Scheduler and software
-- =============================================================================

-- A tick that comes while a frame is outstanding is held, which here is a
-- tick just after the frame's done
rule "slot tick"
  !core_in_reset & !frame_outstanding
==>
begin
  Issue();
end;

rule "switch request"
  !core_in_reset & !switch_pending
==>
begin
  switch_pending := true;
end;

rule "scheduler takes done"
  done_valid
==>
begin
  assert frame_outstanding "frame done with no frame outstanding";
  done_valid := false;
  frame_outstanding := false;
end;

rule "flow buffer takes free"
  free_valid
==>
begin
  ApplyFree(free_flow, free_count);
  free_valid := false;
  undefine free_flow;
  undefine free_count;
  assert !done_valid "frame done while one is pending";
  done_valid := true;
end;

-- =============================================================================
-- Frame builder
-- =============================================================================

rule "builder takes a frame"
  builder = BUILDER_IDLE & issue_valid
==>
begin
  frame := issue;
  issue_valid := false;
  undefine issue;
  assert frame.offset = stream_offset[frame.flow] "frame offset differs from the flow stream";
  ReadUnits();
  FinishReads();

  -- While the core sees the otn side in reset, every frame is dropped
  if seen_otn_hold then
    undefine frame;
  else
    builder := BUILDER_WRITE;
  endif;
end;

rule "builder writes a beat"
  builder = BUILDER_WRITE & writer = WRITER_RUN
  & word_count + reads_unseen < FIFO_WORDS
==>
begin
  word[word_count] := frame.beat;
  word_count := word_count + 1;
  writes_unseen := writes_unseen + 1;
  if frame.beat = FRAME_BEATS - 1 then
    builder := BUILDER_IDLE;
    undefine frame;
  else
    frame.beat := frame.beat + 1;
  endif;
end;

-- =============================================================================
-- Core domain reset
-- =============================================================================

rule "core reset"
  !core_in_reset & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  ResetCore();
end;

rule "core reset ends"
  core_in_reset
  & seen_core_hold = core_hold
  & seen_otn_hold = (reader = READER_RESET | reader = READER_WAIT)
  & seen_flush_report = flush_report
  & reads_unseen = 0
==>
begin
  core_in_reset := false;
  reset_in_release := false;
  CoreReacts();
end;

-- =============================================================================
-- Otn domain
-- =============================================================================

procedure RemoveWord();
begin
  for w : word_t do
    if w + 1 < word_count then
      word[w] := word[w + 1];
    endif;
  endfor;
  word_count := word_count - 1;
  undefine word[word_count];
  reads_unseen := reads_unseen + 1;
end;

rule "otn reset"
  reader != READER_RESET & resets_left > 0
==>
begin
  resets_left := resets_left - 1;
  reader := READER_RESET;
  flush_report := false;
  undefine send_beat;
end;

rule "otn reset ends"
  reader = READER_RESET
==>
begin
  reader := READER_WAIT;
end;

-- The otn side waits after its reset until the core side has seen both its
-- hold and its cleared flush report. Otherwise the core side can pair the
-- hold's fall with a report left over from an earlier reset.
rule "reader leaves the reset hold"
  reader = READER_WAIT & seen_otn_hold & !seen_flush_report & seen_core_hold
==>
begin
  reader := READER_FOLLOW;
end;

rule "reader drops a word"
  (reader = READER_RESET | reader = READER_WAIT | reader = READER_FOLLOW)
  & word_count > writes_unseen
==>
begin
  RemoveWord();
end;

rule "reader reports flushed"
  reader = READER_FOLLOW & !flush_report & word_count = writes_unseen
==>
begin
  flush_report := true;
end;

rule "reader leaves flush"
  reader = READER_FOLLOW & flush_report & !seen_core_hold & word_count = writes_unseen
==>
begin
  flush_report := false;
  reader := READER_RUN;
end;

rule "reader starts a frame"
  reader = READER_RUN & !seen_core_hold & word_count - writes_unseen >= FRAME_BEATS
==>
begin
  for b : beat_t do
    assert word[b] = b "frame started off a frame boundary";
  endfor;
  reader := READER_SEND;
  send_beat := 0;
end;

rule "server takes a beat"
  reader = READER_SEND
==>
begin
  assert word_count > writes_unseen "beat sent from a word not written";
  assert word[0] = send_beat "beat out of order";
  RemoveWord();
  if send_beat = FRAME_BEATS - 1 then
    reader := READER_RUN;
    undefine send_beat;
    OtnReacts();
  else
    send_beat := send_beat + 1;
  endif;
end;

-- =============================================================================
-- Synchronizers
-- =============================================================================

-- An indication is seen only with every pointer step made before it, and
-- both of the otn side's indications may be seen in one cycle or apart
rule "otn samples the core side"
  seen_core_hold != core_hold | writes_unseen > 0
==>
begin
  writes_unseen := 0;
  seen_core_hold := core_hold;
  OtnReacts();
end;

rule "otn samples the write pointer"
  writes_unseen > 0
==>
begin
  writes_unseen := writes_unseen - 1;
end;

rule "core samples the otn side"
  reads_unseen > 0
  | seen_otn_hold != (reader = READER_RESET | reader = READER_WAIT)
  | seen_flush_report != flush_report
==>
begin
  reads_unseen := 0;
  seen_otn_hold := (reader = READER_RESET | reader = READER_WAIT);
  seen_flush_report := flush_report;
  CoreReacts();
end;

rule "core samples the otn hold"
  seen_otn_hold != (reader = READER_RESET | reader = READER_WAIT) & reads_unseen = 0
==>
begin
  seen_otn_hold := (reader = READER_RESET | reader = READER_WAIT);
  CoreReacts();
end;

rule "core samples the flush report"
  seen_flush_report != flush_report & reads_unseen = 0
==>
begin
  seen_flush_report := flush_report;
  CoreReacts();
end;

rule "core samples the read pointer"
  reads_unseen > 0
==>
begin
  reads_unseen := reads_unseen - 1;
end;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "one frame outstanding"
  (issue_valid -> frame_outstanding)
  & (done_valid -> frame_outstanding)
  & (free_valid -> frame_outstanding)
  & !(issue_valid & (free_valid | done_valid));

invariant "held units are the flow's stream in order"
  forall f : flow_t do
    forall e : entry_t do
      entry[f][e].held ->
        ((e = 0 | entry[f][e - 1].held)
         & entry[f][e].unit = next_unit[f] - Held(f) + e)
    endforall
  endforall;

invariant "the otn side flushes only while the core side writes nothing"
  reader = READER_FOLLOW -> writer != WRITER_RUN;

invariant "FIFO never overfills"
  word_count + reads_unseen <= FIFO_WORDS;

-- Progress is checked once no reset is left, so that a reset cannot stand in
-- for it
function FlowDrained(flow : flow_t) : boolean;
begin
  return !frame_outstanding
         & Held(flow) * UNIT_BITS - offset[flow] < BYTE_BITS;
end;

liveness "every flow drains and the server FIFO runs again"
  resets_left > 0
  | (FlowDrained(0) & FlowDrained(1)
     & writer = WRITER_RUN & reader = READER_RUN & builder = BUILDER_IDLE
     & word_count = 0);

-- Situations that the run must reach
cover "frame cut to the held bytes"
  issue_valid & issue.count < FRAME_BYTES & accumulator[issue.flow] > 0;

cover "frame data across two units"
  issue_valid & issue.units = 2;

cover "bank switch with both flows holding data"
  active_bank = 1 & Held(0) > 0 & Held(1) > 0;

cover "otn side finishing a frame during a core reset"
  core_in_reset & reader = READER_SEND & send_beat = FRAME_BEATS - 1;

cover "core reset during a release"
  core_in_reset & reset_in_release;

cover "both domains in reset"
  core_in_reset & reader = READER_RESET;
