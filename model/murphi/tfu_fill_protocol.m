-- ===========================================================================
-- tfu_fill_protocol.m  Miss, staging and fill messages
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and checker switches
-- ---------------------------------------------------------------------------

const
  SLICES          : 2;
  SLOTS           : 3;
  MISSES          : 2;
  MISS_CREDITS    : 1;
  FILL_CREDITS    : 1;
  MAX_RESETS      : 1;

  -- Each switch holds its design value. run.sh flips one at a time and
  -- expects an error, to show that the matching check can fail.
  L2_KEEPS_RESET_RULE  : true;
  STRAY_FILL_FREE_ONLY : true;
  FORWARD_NEEDS_CREDIT : true;
  STRAY_FILL_ON_WIRE   : false;
  RESET_CLEARS_SLOTS   : true;

  LINES           : SLICES * (MAX_RESETS + 1) * MISSES;
  STRAY_LINE      : 0;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  slice_t      : 0..SLICES - 1;
  slot_t       : 0..SLOTS - 1;
  miss_t       : 0..MISSES;
  epoch_t      : 0..MAX_RESETS;
  line_t       : 0..LINES;
  miss_count_t : 0..MISS_CREDITS;
  fill_count_t : 0..FILL_CREDITS;
  phase_t      : enum { RUNNING, RESET_PENDING, IN_RESET };
  slot_state_t : enum { FREE, ALLOCATED, OUTSTANDING, FILLED };

  slice_state_t : record
    issued      : miss_t;
    received    : miss_t;
    miss_credit : miss_count_t;
    buffer_full : boolean;
    buffer      : line_t;
  end;

  miss_fifo_t : record
    count   : miss_count_t;
    entries : array [0..MISS_CREDITS - 1] of line_t;
  end;

  slot_entry_t : record
    state : slot_state_t;
    slice : slice_t;
    line  : line_t;
    data  : line_t;
  end;

  slot_list_t : record
    count   : 0..SLOTS;
    entries : array [0..SLOTS - 1] of slot_t;
  end;

  request_t : record
    valid : boolean;
    slot  : slot_t;
    line  : line_t;
  end;

  fill_wire_t : record
    valid : boolean;
    data  : line_t;
  end;

  l2_fill_t : record
    valid : boolean;
    slot  : slot_t;
    data  : line_t;
  end;

  l2_entry_t : record
    pending : boolean;
    line    : line_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  phase            : phase_t;
  epoch            : epoch_t;
  stray_sent       : boolean;

  slice            : array [slice_t] of slice_state_t;
  miss_credit_wire : array [slice_t] of miss_count_t;
  fill_wire        : array [slice_t] of fill_wire_t;
  fill_credit_wire : array [slice_t] of fill_count_t;

  miss_fifo        : array [slice_t] of miss_fifo_t;
  arbiter_next     : slice_t;
  request          : request_t;
  slot_table       : array [slot_t] of slot_entry_t;
  slot_list        : array [slice_t] of slot_list_t;
  fill_credit      : array [slice_t] of fill_count_t;
  drop_count       : 0..3;

  l2_request       : array [slot_t] of l2_entry_t;
  l2_fill          : l2_fill_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function line_of(s : slice_t; e : epoch_t; index : miss_t) : line_t;
begin
  return 1 + (s * (MAX_RESETS + 1) + e) * MISSES + index;
end;

function slice_of(line : line_t) : slice_t;
begin
  return (line - 1) / ((MAX_RESETS + 1) * MISSES);
end;

procedure clear_slot(k : slot_t);
begin
  slot_table[k].state := FREE;
  undefine slot_table[k].slice;
  undefine slot_table[k].line;
  undefine slot_table[k].data;
end;

procedure clear_unit();
begin
  for s : slice_t do
    slice[s].issued := 0;
    slice[s].received := 0;
    slice[s].miss_credit := MISS_CREDITS;
    slice[s].buffer_full := false;
    undefine slice[s].buffer;
    miss_credit_wire[s] := 0;
    fill_wire[s].valid := false;
    undefine fill_wire[s].data;
    fill_credit_wire[s] := 0;
    miss_fifo[s].count := 0;
    undefine miss_fifo[s].entries;
    if RESET_CLEARS_SLOTS then
      slot_list[s].count := 0;
      undefine slot_list[s].entries;
    end;
    fill_credit[s] := FILL_CREDITS;
  end;
  if RESET_CLEARS_SLOTS then
    for k : slot_t do
      clear_slot(k);
    end;
  end;
  arbiter_next := 0;
  request.valid := false;
  undefine request.slot;
  undefine request.line;
  drop_count := 0;
end;

procedure take_fill(k : slot_t; data : line_t);
begin
  if slot_table[k].state = OUTSTANDING then
    slot_table[k].state := FILLED;
    slot_table[k].data := data;
  elsif drop_count < 3 then
    drop_count := drop_count + 1;
  end;
end;

function unit_idle() : boolean;
begin
  if request.valid | l2_fill.valid then
    return false;
  end;
  for k : slot_t do
    if slot_table[k].state != FREE | l2_request[k].pending then
      return false;
    end;
  end;
  for s : slice_t do
    if slice[s].issued != MISSES | slice[s].received != MISSES | slice[s].buffer_full then
      return false;
    end;
    if miss_credit_wire[s] != 0 | fill_credit_wire[s] != 0 | fill_wire[s].valid then
      return false;
    end;
  end;
  return true;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

startstate "out of reset"
begin
  phase := RUNNING;
  epoch := 0;
  stray_sent := false;
  clear_unit();
  for s : slice_t do
    slot_list[s].count := 0;
    undefine slot_list[s].entries;
  end;
  for k : slot_t do
    clear_slot(k);
  end;
  for k : slot_t do
    l2_request[k].pending := false;
    undefine l2_request[k].line;
  end;
  l2_fill.valid := false;
  undefine l2_fill.slot;
  undefine l2_fill.data;
end;

-- ---------------------------------------------------------------------------
-- Slice side
-- ---------------------------------------------------------------------------

ruleset s : slice_t do

  rule "slice sends miss"
    phase != IN_RESET & slice[s].issued < MISSES & slice[s].miss_credit > 0
  ==>
  begin
    if miss_fifo[s].count = MISS_CREDITS then
      error "miss arrives at a full miss FIFO";
    end;
    miss_fifo[s].entries[miss_fifo[s].count] := line_of(s, epoch, slice[s].issued);
    miss_fifo[s].count := miss_fifo[s].count + 1;
    slice[s].issued := slice[s].issued + 1;
    slice[s].miss_credit := slice[s].miss_credit - 1;
  end;

  rule "slice takes miss credit"
    phase != IN_RESET & miss_credit_wire[s] > 0
  ==>
  begin
    if slice[s].miss_credit = MISS_CREDITS then
      error "miss credit above its reset value";
    end;
    slice[s].miss_credit := slice[s].miss_credit + 1;
    miss_credit_wire[s] := miss_credit_wire[s] - 1;
  end;

  rule "slice takes fill"
    phase != IN_RESET & fill_wire[s].valid
  ==>
  begin
    if slice[s].buffer_full then
      error "fill arrives at a full fill buffer";
    end;
    if slice[s].received = slice[s].issued then
      error "fill arrives with no miss outstanding";
    end;
    if fill_wire[s].data != line_of(s, epoch, slice[s].received) then
      error "slice gets a line it did not ask for next";
    end;
    slice[s].buffer_full := true;
    slice[s].buffer := fill_wire[s].data;
    slice[s].received := slice[s].received + 1;
    fill_wire[s].valid := false;
    undefine fill_wire[s].data;
  end;

  -- The four bank writes are one step here. The credit leaves after the last.
  rule "slice writes fill to banks"
    phase != IN_RESET & slice[s].buffer_full
  ==>
  begin
    slice[s].buffer_full := false;
    undefine slice[s].buffer;
    fill_credit_wire[s] := fill_credit_wire[s] + 1;
  end;

endruleset;

-- ---------------------------------------------------------------------------
-- Top side
-- ---------------------------------------------------------------------------

ruleset s : slice_t do

  rule "top takes fill credit"
    phase != IN_RESET & fill_credit_wire[s] > 0
  ==>
  begin
    if fill_credit[s] = FILL_CREDITS then
      error "fill credit above its reset value";
    end;
    fill_credit[s] := fill_credit[s] + 1;
    fill_credit_wire[s] := fill_credit_wire[s] - 1;
  end;

  rule "top forwards oldest fill"
    phase != IN_RESET & slot_list[s].count > 0
    & slot_table[slot_list[s].entries[0]].state = FILLED
    & (fill_credit[s] > 0 | !FORWARD_NEEDS_CREDIT)
  ==>
  var k : slot_t;
  begin
    k := slot_list[s].entries[0];
    if slot_table[k].slice != s then
      error "slot list names a slot of another slice";
    end;
    if fill_wire[s].valid then
      error "fill forwarded over a fill still on its way";
    end;
    fill_wire[s].valid := true;
    fill_wire[s].data := slot_table[k].data;
    if fill_credit[s] > 0 then
      fill_credit[s] := fill_credit[s] - 1;
    end;
    clear_slot(k);
    for i : 0..SLOTS - 1 do
      if i + 1 < slot_list[s].count then
        slot_list[s].entries[i] := slot_list[s].entries[i + 1];
      end;
    end;
    undefine slot_list[s].entries[slot_list[s].count - 1];
    slot_list[s].count := slot_list[s].count - 1;
  end;

endruleset;

-- Round robin from arbiter_next. Any free slot may be taken, which covers
-- every slot choice of the RTL.
ruleset k : slot_t do
  rule "arbiter sends miss to staging"
    phase != IN_RESET & !request.valid & slot_table[k].state = FREE
    & exists s : slice_t do miss_fifo[s].count > 0 endexists
  ==>
  var s    : slice_t;
  var line : line_t;
  begin
    s := arbiter_next;
    while miss_fifo[s].count = 0 do
      s := (s + 1) % SLICES;
    end;
    line := miss_fifo[s].entries[0];
    for i : 0..MISS_CREDITS - 1 do
      if i + 1 < miss_fifo[s].count then
        miss_fifo[s].entries[i] := miss_fifo[s].entries[i + 1];
      end;
    end;
    undefine miss_fifo[s].entries[miss_fifo[s].count - 1];
    miss_fifo[s].count := miss_fifo[s].count - 1;
    miss_credit_wire[s] := miss_credit_wire[s] + 1;

    slot_table[k].state := ALLOCATED;
    slot_table[k].slice := s;
    slot_table[k].line := line;
    slot_list[s].entries[slot_list[s].count] := k;
    slot_list[s].count := slot_list[s].count + 1;

    request.valid := true;
    request.slot := k;
    request.line := line;
    arbiter_next := (s + 1) % SLICES;
  end;
endruleset;

-- Unit input side of l2_fill. While the core is held in reset the fill is
-- ignored and not counted.
rule "unit takes L2 fill"
  l2_fill.valid
==>
begin
  if phase != IN_RESET then
    take_fill(l2_fill.slot, l2_fill.data);
  end;
  l2_fill.valid := false;
  undefine l2_fill.slot;
  undefine l2_fill.data;
end;

-- ---------------------------------------------------------------------------
-- L2
-- ---------------------------------------------------------------------------

rule "L2 accepts request"
  phase = RUNNING & request.valid
==>
begin
  if l2_request[request.slot].pending then
    error "L2 gets a second request for one slot";
  end;
  slot_table[request.slot].state := OUTSTANDING;
  l2_request[request.slot].pending := true;
  l2_request[request.slot].line := request.line;
  request.valid := false;
  undefine request.slot;
  undefine request.line;
end;

ruleset k : slot_t do
  rule "L2 returns fill"
    (phase = RUNNING | !L2_KEEPS_RESET_RULE) & !l2_fill.valid & l2_request[k].pending
  ==>
  begin
    l2_fill.valid := true;
    l2_fill.slot := k;
    l2_fill.data := l2_request[k].line;
    l2_request[k].pending := false;
    undefine l2_request[k].line;
  end;

  -- One fill that answers nothing, with data that no slice asked for. A
  -- second fill for a slot is of this kind. The unit judges it against the
  -- requests accepted before the edge at which the fill is sampled. Judged
  -- later, a slot requested meanwhile takes the stray fill as its own.
  rule "L2 sends stray fill"
    phase = RUNNING & !stray_sent & !l2_fill.valid
    & (slot_table[k].state != OUTSTANDING | !STRAY_FILL_FREE_ONLY)
  ==>
  begin
    if STRAY_FILL_ON_WIRE then
      l2_fill.valid := true;
      l2_fill.slot := k;
      l2_fill.data := STRAY_LINE;
    else
      take_fill(k, STRAY_LINE);
    end;
    stray_sent := true;
  end;
endruleset;

-- ---------------------------------------------------------------------------
-- Core reset
-- ---------------------------------------------------------------------------

-- core_rst_n falls. The L2 sees it at once, while the unit keeps running
-- until the reset has passed its synchronizer.
rule "core reset asserted"
  phase = RUNNING & epoch < MAX_RESETS
==>
begin
  phase := RESET_PENDING;
  if L2_KEEPS_RESET_RULE then
    for k : slot_t do
      l2_request[k].pending := false;
      undefine l2_request[k].line;
    end;
  end;
end;

rule "core logic enters reset"
  phase = RESET_PENDING
==>
begin
  phase := IN_RESET;
  clear_unit();
  epoch := epoch + 1;
end;

-- The minimum reset of 8 cycles outlasts any fill on the wire.
rule "core logic leaves reset"
  phase = IN_RESET & !l2_fill.valid
==>
begin
  phase := RUNNING;
end;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

invariant "slot owned by exactly one slice miss"
  forall k : slot_t do
    slot_table[k].state != FREE ->
      (slice_of(slot_table[k].line) = slot_table[k].slice
       & exists i : 0..SLOTS - 1 do
           i < slot_list[slot_table[k].slice].count
           & slot_list[slot_table[k].slice].entries[i] = k
         endexists
       & forall s : slice_t do
           forall i : 0..SLOTS - 1 do
             (i < slot_list[s].count & slot_list[s].entries[i] = k) ->
               (s = slot_table[k].slice
                & forall j : 0..SLOTS - 1 do
                    (j < slot_list[s].count & slot_list[s].entries[j] = k) -> j = i
                  endforall)
           endforall
         endforall)
  endforall;

invariant "slot list holds only live slots in miss order"
  forall s : slice_t do
    forall i : 0..SLOTS - 1 do
      i < slot_list[s].count ->
        (slot_table[slot_list[s].entries[i]].state != FREE
         & slot_table[slot_list[s].entries[i]].slice = s
         & (i > 0 -> slot_table[slot_list[s].entries[i - 1]].line
                       < slot_table[slot_list[s].entries[i]].line))
    endforall
  endforall;

invariant "filled slot holds its own line"
  forall k : slot_t do
    slot_table[k].state = FILLED -> slot_table[k].data = slot_table[k].line
  endforall;

invariant "L2 answers only live requests"
  phase = RUNNING ->
    forall k : slot_t do
      l2_request[k].pending ->
        (slot_table[k].state = OUTSTANDING & slot_table[k].line = l2_request[k].line)
    endforall;

invariant "credits conserved"
  forall s : slice_t do
    slice[s].miss_credit + miss_fifo[s].count + miss_credit_wire[s] = MISS_CREDITS
    & fill_credit[s] + (fill_wire[s].valid ? 1 : 0) + (slice[s].buffer_full ? 1 : 0)
      + fill_credit_wire[s] = FILL_CREDITS
  endforall;

liveness "every state drains to idle"
  unit_idle();
