-- =============================================================================
-- context_pipeline.m
-- Cycle model of the per-flow context loops
-- =============================================================================
--
-- One engine's ingress, transcoder and flow buffer, one rule per core clock
-- edge, for two flows. Four blocks make a unit as at full size. Each flow has
-- three entries, one in each bank, and the write queue holds two units. Token
-- counts run from 0 to 1 block, a block costs one, and each flow gains one
-- block every second cycle.
--
-- The stages are the specification's: token read (2), idle decision and
-- token write (3), fill count and flags merge with the macro read or write
-- (4), assembly (5) and bank write from the head of the write queue (6). The
-- input register (1) only delays the client's choice, so a block enters at
-- stage 2. A context read is registered one stage ahead of its merge, and the
-- merge takes the previous cycle's writes to that table in place of the read.
-- A slot macro samples a read at the end of stage 4 and a write at the end of
-- stage 5, so that two blocks of one flow on consecutive cycles meet on one
-- edge, where the read returns the old word.
--
-- The joined loop has more states than five minutes allow, so it is checked
-- in two parts that meet at the write queue, one from each start state. The
-- first runs the ingress and transcoder with the high mark as a free input,
-- and a unit leaves once its blocks are checked. The second runs the write
-- queue and the flow buffer with a unit of either flow arriving in any cycle.
-- Each free input covers everything that the other part can send.
--
-- The frame builder is left free: in any cycle it may ask for any held entry
-- of either flow and free any number of one flow's held units from the head.
-- This covers every read order that frames can make, so it can hold one bank
-- long enough to back the write queue up.
--
-- Left out: the rate copies and the bank switch, ordered sets and control
-- blocks other than idles, the input register and the extra input stage of
-- engines 1 and 3, lap and parity checks (the unit numbers are checked
-- directly), and unit contents beyond block order and flags.

const
  FLOW_COUNT   : 2;
  GROUP_BLOCKS : 4;
  SLOT_MACROS  : 3;
  BANK_COUNT   : 3;
  ENTRY_COUNT  : 3;
  QUEUE_DEPTH  : 2;
  TOKEN_MIN    : 0;
  TOKEN_MAX    : 1;
  REFILL       : 1;

type
  flow_t         : 0..FLOW_COUNT-1;
  position_t     : 0..GROUP_BLOCKS-1;
  slot_t         : 0..SLOT_MACROS-1;
  bank_t         : 0..BANK_COUNT-1;
  entry_t        : 0..ENTRY_COUNT-1;
  pointer_t      : 0..2*ENTRY_COUNT-1;
  held_t         : 0..ENTRY_COUNT;
  unit_t         : 0..ENTRY_COUNT+QUEUE_DEPTH+1;
  queue_index_t  : 0..QUEUE_DEPTH-1;
  queue_count_t  : 0..QUEUE_DEPTH;
  token_t        : TOKEN_MIN..TOKEN_MAX;
  part_t         : enum { INGRESS_AND_TRANSCODER, FLOW_BUFFER };

  -- Inputs of one edge. A block is 0 for none, else 2*flow + 1 for a data
  -- block and 2*flow + 2 for an idle. An arriving unit is 0 for none, else
  -- flow + 1. A read or a free is 0 for none, else FLOW_COUNT*count + flow,
  -- where a read asks for the count-th held unit and a free frees count.
  block_input_t  : 0..2*FLOW_COUNT;
  unit_input_t   : 0..FLOW_COUNT;
  buffer_input_t : 0..FLOW_COUNT*(ENTRY_COUNT+1)-1;

  -- What a block's payload is, carried with it to check the unit
  tag_t : record
    flow     : flow_t;
    group    : boolean;
    position : position_t;
  end;

  decision_t : record
    valid  : boolean;
    flow   : flow_t;
    data   : boolean;
    tokens : token_t;
  end;

  -- flags beyond the fill count are undefined
  context_t : record
    fill  : position_t;
    flags : array [slot_t] of boolean;
  end;

  merge_t : record
    valid   : boolean;
    flow    : flow_t;
    tag     : tag_t;
    data    : boolean;
    context : context_t;
  end;

  assembly_t : record
    valid    : boolean;
    flow     : flow_t;
    position : position_t;
    tag      : tag_t;
    flags    : array [slot_t] of boolean;
    read     : array [slot_t] of tag_t;
  end;

  token_write_t : record
    valid : boolean;
    value : token_t;
  end;

  context_write_t : record
    valid   : boolean;
    flow    : flow_t;
    context : context_t;
  end;

  held_word_t : record
    valid : boolean;
    flow  : flow_t;
    tag   : tag_t;
  end;

  queued_unit_t : record
    flow : flow_t;
    unit : unit_t;
  end;

  pointer_write_t : record
    valid : boolean;
    flow  : flow_t;
    value : pointer_t;
  end;

  entry_content_t : record
    held : boolean;
    unit : unit_t;
  end;

var
  part             : part_t;
  cycle_parity     : flow_t;

  -- Ingress
  decision         : decision_t;
  tokens           : array [flow_t] of token_t;
  token_written    : array [flow_t] of token_write_t;

  -- Transcoder
  merge            : merge_t;
  assembly         : assembly_t;
  context          : array [flow_t] of context_t;
  context_written  : context_write_t;
  slot_macro       : array [slot_t] of array [flow_t] of tag_t;
  held_word        : array [slot_t] of held_word_t;

  -- Write queue and flow buffer
  queue            : array [queue_index_t] of queued_unit_t;
  queue_count      : queue_count_t;
  tail_read        : pointer_write_t;
  tail_written     : pointer_write_t;
  tail             : array [flow_t] of pointer_t;
  head             : array [flow_t] of pointer_t;
  entry            : array [flow_t] of array [entry_t] of entry_content_t;

  -- Reference state, with the data flags of each flow's last two groups
  reference_tokens : array [flow_t] of token_t;
  reference_flags  : array [flow_t] of array [boolean] of array [position_t] of boolean;
  block_position   : array [flow_t] of position_t;
  block_group      : array [flow_t] of boolean;
  unit_group       : array [flow_t] of boolean;
  next_unit        : array [flow_t] of unit_t;

-- =============================================================================
-- Functions
-- =============================================================================

function Clamp(value : -2..3) : token_t;
begin
  if value < TOKEN_MIN then
    return TOKEN_MIN;
  elsif value > TOKEN_MAX then
    return TOKEN_MAX;
  endif;
  return value;
end;

function Held(flow : flow_t) : held_t;
begin
  return (tail[flow] - head[flow] + 2*ENTRY_COUNT) % (2*ENTRY_COUNT);
end;

function Advance(position : pointer_t; step : held_t) : pointer_t;
begin
  return (position + step) % (2*ENTRY_COUNT);
end;

function BankOf(flow : flow_t; position : pointer_t) : bank_t;
begin
  return (position % ENTRY_COUNT + flow) % BANK_COUNT;
end;

function Refill(flow : flow_t) : 0..REFILL;
begin
  if flow = cycle_parity then
    return REFILL;
  endif;
  return 0;
end;

-- =============================================================================
-- Ingress and transcoder edge
-- =============================================================================

-- Every value is computed from the state before the edge, then the
-- registers, tables and macros take their new values together.
procedure FrontEdge(block : block_input_t; below_mark : boolean);
var
  merged_tokens  : token_t;
  kept           : boolean;
  new_tokens     : array [flow_t] of token_write_t;
  kept_tag       : tag_t;
  kept_data      : boolean;
  merged_context : context_t;
  position       : position_t;
  context_update : context_t;
  next_assembly  : assembly_t;
  unit_ready     : boolean;
  word           : tag_t;
  tokens_before  : array [flow_t] of token_t;
  context_before : array [flow_t] of context_t;
begin
  tokens_before := tokens;
  context_before := context;

  -- ---------------------------------------------------------------------------
  -- Stage 3: idle decision and token write
  -- ---------------------------------------------------------------------------

  for f : flow_t do
    new_tokens[f].valid := false;
    undefine new_tokens[f].value;
  endfor;
  kept := false;
  undefine kept_tag;
  undefine kept_data;

  if decision.valid then
    merged_tokens := decision.tokens;
    if token_written[decision.flow].valid then
      merged_tokens := token_written[decision.flow].value;
      cover "token write bypassed onto the next decision" true;
    endif;
    assert merged_tokens = reference_tokens[decision.flow] "token count lost an update";

    kept := decision.data | (merged_tokens >= 1 & below_mark);
    if !decision.data & merged_tokens >= 1 & !below_mark then
      cover "idle deleted at the high mark with tokens left" true;
    endif;

    new_tokens[decision.flow].valid := true;
    if kept then
      new_tokens[decision.flow].value := Clamp(merged_tokens + Refill(decision.flow) - 1);
    else
      new_tokens[decision.flow].value := Clamp(merged_tokens + Refill(decision.flow));
    endif;
  endif;

  -- Refill of a flow that has no block in stage 3
  if !new_tokens[cycle_parity].valid then
    new_tokens[cycle_parity].valid := true;
    new_tokens[cycle_parity].value := Clamp(tokens[cycle_parity] + REFILL);
  endif;

  if kept then
    kept_tag.flow := decision.flow;
    kept_tag.group := block_group[decision.flow];
    kept_tag.position := block_position[decision.flow];
    kept_data := decision.data;
  endif;

  -- ---------------------------------------------------------------------------
  -- Stage 4: fill count and flags merge, macro read
  -- ---------------------------------------------------------------------------

  undefine context_update;
  undefine next_assembly;
  next_assembly.valid := false;

  if merge.valid then
    merged_context := merge.context;
    if context_written.valid & context_written.flow = merge.flow then
      merged_context := context_written.context;
      cover "fill count write bypassed onto the next merge" true;
    endif;
    position := merged_context.fill;
    assert position = merge.tag.position "fill count out of step with the blocks";

    context_update := merged_context;
    if position < GROUP_BLOCKS - 1 then
      context_update.fill := position + 1;
      context_update.flags[position] := merge.data;
    else
      context_update.fill := 0;
      undefine context_update.flags;
    endif;

    next_assembly.valid := true;
    next_assembly.flow := merge.flow;
    next_assembly.position := position;
    next_assembly.tag := merge.tag;
    if position = GROUP_BLOCKS - 1 then
      next_assembly.flags := merged_context.flags;

      -- The macros sample the read here and return the word held before
      -- any write on this edge
      for k : slot_t do
        if !isundefined(slot_macro[k][merge.flow].flow) then
          next_assembly.read[k] := slot_macro[k][merge.flow];
        endif;
      endfor;
    endif;
  endif;

  -- ---------------------------------------------------------------------------
  -- Stage 5: assembly
  -- ---------------------------------------------------------------------------

  unit_ready := false;
  if assembly.valid & assembly.position = GROUP_BLOCKS - 1 then
    for k : slot_t do
      if held_word[k].valid & held_word[k].flow = assembly.flow then
        word := held_word[k].tag;
        if isundefined(assembly.read[k].flow) then
          cover "held word replaces a macro read of an unwritten slot" true;
        elsif assembly.read[k].group != word.group then
          cover "held word replaces a macro read of the old group" true;
        endif;
      else
        assert !isundefined(assembly.read[k].flow) "unit built from a slot never written";
        word := assembly.read[k];
      endif;
      assert word.flow = assembly.flow "unit holds a block of another flow";
      assert word.position = k "unit holds a block in the wrong place";
      assert word.group = assembly.tag.group "unit holds a block of another group";
      assert assembly.flags[k] = reference_flags[assembly.flow][assembly.tag.group][k]
        "unit flag differs from its block";
    endfor;
    assert assembly.tag.group = unit_group[assembly.flow] "units of a flow out of order";
    unit_ready := true;
  endif;

  -- ---------------------------------------------------------------------------
  -- The edge
  -- ---------------------------------------------------------------------------

  for f : flow_t do
    if new_tokens[f].valid then
      tokens[f] := new_tokens[f].value;
    endif;
    token_written[f] := new_tokens[f];
  endfor;

  if decision.valid then
    if kept then
      reference_tokens[decision.flow] :=
        Clamp(reference_tokens[decision.flow] + Refill(decision.flow) - 1);
    else
      reference_tokens[decision.flow] :=
        Clamp(reference_tokens[decision.flow] + Refill(decision.flow));
    endif;
  endif;
  if !decision.valid | decision.flow != cycle_parity then
    reference_tokens[cycle_parity] := Clamp(reference_tokens[cycle_parity] + REFILL);
  endif;

  if kept then
    reference_flags[decision.flow][block_group[decision.flow]][block_position[decision.flow]] := decision.data;
    if block_position[decision.flow] = GROUP_BLOCKS - 1 then
      block_position[decision.flow] := 0;
      block_group[decision.flow] := !block_group[decision.flow];
    else
      block_position[decision.flow] := block_position[decision.flow] + 1;
    endif;
  endif;

  -- Stage 5 writes its payload into slot macro k and holds it with its flow
  if assembly.valid & assembly.position < GROUP_BLOCKS - 1 then
    slot_macro[assembly.position][assembly.flow] := assembly.tag;
    held_word[assembly.position].valid := true;
    held_word[assembly.position].flow := assembly.flow;
    held_word[assembly.position].tag := assembly.tag;
  endif;

  -- The unit goes on to the write queue
  if unit_ready then
    undefine reference_flags[assembly.flow][unit_group[assembly.flow]];
    unit_group[assembly.flow] := !unit_group[assembly.flow];
  endif;
  assembly := next_assembly;

  if merge.valid then
    context[merge.flow] := context_update;
    context_written.valid := true;
    context_written.flow := merge.flow;
    context_written.context := context_update;
  else
    undefine context_written;
    context_written.valid := false;
  endif;

  -- The fill count and flags are read one stage ahead of the merge
  undefine merge;
  merge.valid := kept;
  if kept then
    merge.flow := decision.flow;
    merge.tag := kept_tag;
    merge.data := kept_data;
    merge.context := context_before[decision.flow];
  endif;

  -- Stage 2 reads the token count for stage 3
  undefine decision;
  decision.valid := block > 0;
  if block > 0 then
    decision.flow := (block - 1) / 2;
    decision.data := (block - 1) % 2 = 0;
    decision.tokens := tokens_before[(block - 1) / 2];
  endif;

  cycle_parity := (cycle_parity + 1) % FLOW_COUNT;
end;

-- =============================================================================
-- Write queue and flow buffer edge
-- =============================================================================

procedure BufferEdge(arrival : unit_input_t; read : buffer_input_t; free : buffer_input_t);
var
  head_flow      : flow_t;
  merged_tail    : pointer_t;
  head_drops     : boolean;
  head_bank      : bank_t;
  write_now      : boolean;
  dequeued       : boolean;
  read_flow      : flow_t;
  read_offset    : held_t;
  read_position  : pointer_t;
  accepted       : boolean;
  free_flow      : flow_t;
  free_count     : held_t;
  tail_before    : array [flow_t] of pointer_t;
  e              : entry_t;
begin
  tail_before := tail;

  -- Head of the queue: its flow's tail, with the previous write bypassed
  head_drops := false;
  write_now := false;
  if queue_count > 0 then
    head_flow := queue[0].flow;
    assert tail_read.valid & tail_read.flow = head_flow "tail read for another flow";
    merged_tail := tail_read.value;
    if tail_written.valid & tail_written.flow = head_flow then
      merged_tail := tail_written.value;
      cover "tail write bypassed onto the next write of its flow" true;
    endif;
    head_drops := (merged_tail - head[head_flow] + 2*ENTRY_COUNT) % (2*ENTRY_COUNT) = ENTRY_COUNT;
    head_bank := BankOf(head_flow, merged_tail);
  endif;

  -- Read request for the held entry read_offset of read_flow
  accepted := read > 0;
  if read > 0 then
    read_flow := read % FLOW_COUNT;
    read_offset := read / FLOW_COUNT - 1;
    read_position := Advance(head[read_flow], read_offset);
  endif;

  -- A read wins its bank over the queue's write, unless the queue is full
  if queue_count > 0 & !head_drops then
    write_now := true;
    if read > 0 & BankOf(read_flow, read_position) = head_bank then
      if queue_count = QUEUE_DEPTH then
        accepted := false;
        cover "full write queue wins the bank over a read" true;
      else
        write_now := false;
        cover "read wins the bank over the write queue" true;
      endif;
    endif;
  endif;
  dequeued := queue_count > 0 & (write_now | head_drops);

  -- ---------------------------------------------------------------------------
  -- The edge
  -- ---------------------------------------------------------------------------

  -- The answer is the entry as the bank holds it at this edge
  if accepted then
    assert entry[read_flow][read_position % ENTRY_COUNT].held "read of an entry that is not held";
    assert entry[read_flow][read_position % ENTRY_COUNT].unit = read_offset
      "unit lost, repeated or out of order";
  endif;

  undefine tail_written;
  tail_written.valid := false;
  if dequeued then
    if head_drops then
      -- The flow holds every entry: the unit is dropped and counted
      cover "unit dropped at a full flow" true;
      for q : queue_index_t do
        if q > 0 & q < queue_count & queue[q].flow = head_flow then
          queue[q].unit := queue[q].unit - 1;
        endif;
      endfor;
      next_unit[head_flow] := next_unit[head_flow] - 1;
    else
      assert !entry[head_flow][merged_tail % ENTRY_COUNT].held "bank write over a held unit";
      assert queue[0].unit = (merged_tail - head[head_flow] + 2*ENTRY_COUNT) % (2*ENTRY_COUNT)
        "unit written out of order";
      entry[head_flow][merged_tail % ENTRY_COUNT].held := true;
      entry[head_flow][merged_tail % ENTRY_COUNT].unit := queue[0].unit;
      tail[head_flow] := Advance(merged_tail, 1);
      tail_written.valid := true;
      tail_written.flow := head_flow;
      tail_written.value := Advance(merged_tail, 1);
    endif;
    for q : queue_index_t do
      if q + 1 < queue_count then
        queue[q] := queue[q + 1];
      endif;
    endfor;
    queue_count := queue_count - 1;
    undefine queue[queue_count];
  endif;

  if arrival > 0 then
    assert queue_count < QUEUE_DEPTH "write queue overflow";
    queue[queue_count].flow := arrival - 1;
    queue[queue_count].unit := next_unit[arrival - 1];
    queue_count := queue_count + 1;
    next_unit[arrival - 1] := next_unit[arrival - 1] + 1;
  endif;

  -- The tail of the next head of the queue is read for the next cycle
  undefine tail_read;
  tail_read.valid := queue_count > 0;
  if queue_count > 0 then
    tail_read.flow := queue[0].flow;
    tail_read.value := tail_before[queue[0].flow];
  endif;

  -- The free advances the head, and the flow's units are renumbered
  if free > 0 then
    free_flow := free % FLOW_COUNT;
    free_count := free / FLOW_COUNT;
    for i : held_t do
      if i < free_count then
        e := Advance(head[free_flow], i) % ENTRY_COUNT;
        assert entry[free_flow][e].held & entry[free_flow][e].unit = i
          "free of an entry that is not held";
        entry[free_flow][e].held := false;
        undefine entry[free_flow][e].unit;
      endif;
    endfor;
    for k : entry_t do
      if entry[free_flow][k].held then
        entry[free_flow][k].unit := entry[free_flow][k].unit - free_count;
      endif;
    endfor;
    for q : queue_index_t do
      if q < queue_count & queue[q].flow = free_flow then
        queue[q].unit := queue[q].unit - free_count;
      endif;
    endfor;
    next_unit[free_flow] := next_unit[free_flow] - free_count;
    head[free_flow] := Advance(head[free_flow], free_count);
  endif;
end;

-- =============================================================================
-- Start, after a core reset
-- =============================================================================

procedure Reset();
begin
  cycle_parity := 0;

  undefine decision;
  decision.valid := false;
  undefine merge;
  merge.valid := false;
  undefine assembly;
  assembly.valid := false;

  for f : flow_t do
    tokens[f] := 0;
    token_written[f].valid := false;
    undefine token_written[f].value;
    context[f].fill := 0;
    undefine context[f].flags;
    tail[f] := 0;
    head[f] := 0;
    for k : entry_t do
      entry[f][k].held := false;
      undefine entry[f][k].unit;
    endfor;

    reference_tokens[f] := 0;
    block_position[f] := 0;
    block_group[f] := false;
    unit_group[f] := false;
    next_unit[f] := 0;
  endfor;
  undefine reference_flags;
  undefine context_written;
  context_written.valid := false;

  -- The macros are not reset
  undefine slot_macro;
  for k : slot_t do
    undefine held_word[k];
    held_word[k].valid := false;
  endfor;

  undefine queue;
  queue_count := 0;
  undefine tail_read;
  tail_read.valid := false;
  undefine tail_written;
  tail_written.valid := false;
end;

startstate "ingress and transcoder, with a free high mark"
begin
  Reset();
  part := INGRESS_AND_TRANSCODER;
end;

startstate "write queue and flow buffer, with units arriving freely"
begin
  Reset();
  part := FLOW_BUFFER;
end;

-- =============================================================================
-- Clock
-- =============================================================================

-- A read or a free names held units only
function BufferInputAllowed(request : buffer_input_t) : boolean;
begin
  return request = 0
         | (request >= FLOW_COUNT & request / FLOW_COUNT <= Held(request % FLOW_COUNT));
end;

-- The high mark matters only to an idle in stage 3
ruleset block : block_input_t; below_mark : boolean do
  rule "ingress and transcoder clock edge"
    part = INGRESS_AND_TRANSCODER
    & (!below_mark -> (decision.valid & !decision.data))
  ==>
  begin
    FrontEdge(block, below_mark);
  end;
endruleset;

ruleset arrival : unit_input_t; read : buffer_input_t; free : buffer_input_t do
  rule "flow buffer clock edge"
    part = FLOW_BUFFER & BufferInputAllowed(read) & BufferInputAllowed(free)
  ==>
  begin
    BufferEdge(arrival, read, free);
  end;
endruleset;

-- =============================================================================
-- Properties
-- =============================================================================

invariant "held entries lie between head and tail"
  forall f : flow_t do
    forall i : entry_t do
      entry[f][Advance(head[f], i) % ENTRY_COUNT].held = (i < Held(f))
    endforall
  endforall;

invariant "held units are numbered from the head"
  forall f : flow_t do
    forall i : entry_t do
      i < Held(f) -> entry[f][Advance(head[f], i) % ENTRY_COUNT].unit = i
    endforall
  endforall;

invariant "token table matches the reference"
  forall f : flow_t do
    tokens[f] = reference_tokens[f]
  endforall;
