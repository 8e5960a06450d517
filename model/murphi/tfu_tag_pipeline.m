-- ===========================================================================
-- tfu_tag_pipeline.m  Slice tag pipeline, cycle by cycle
-- ===========================================================================

-- ---------------------------------------------------------------------------
-- Sizes and checker switches
-- ---------------------------------------------------------------------------

const
  SETS         : 1;
  TILES        : 3;
  QUEUE        : 2;
  LOOKUPS      : 2;
  MAX_CLEARS   : 1;
  FILL_CYCLES  : 4;
  MISS_LIMIT   : QUEUE * LOOKUPS;

  -- Each switch holds its design value. run.sh flips one at a time and
  -- expects an error, to show that the matching check can fail.
  BYPASS_ENTRIES      : 2;
  LRU_ON_HIT          : true;
  CLEAR_CLEARS_VALID  : true;
  HEAD_WAITS_FOR_FILL : true;
  STALL_WHEN_FULL     : true;

-- ---------------------------------------------------------------------------
-- Types
-- ---------------------------------------------------------------------------

type
  set_t     : 0..SETS - 1;
  way_t     : 0..1;
  tile_t    : 0..TILES - 1;
  version_t : 0..MAX_CLEARS;
  index_t   : 0..LOOKUPS - 1;
  kind_t    : enum { TILE_LOOKUP, CLEAR_TOKEN };

  -- A line is named by its tile and by the number of clears before its miss.
  line_t : record
    tile    : tile_t;
    version : version_t;
  end;

  stage_t : record
    full    : boolean;
    kind    : kind_t;
    tile    : tile_t;
    index   : index_t;
    last    : boolean;
    sampled : array [way_t] of tile_t;
  end;

  bypass_t : record
    valid : boolean;
    set   : set_t;
    way   : way_t;
    tile  : tile_t;
  end;

  slot_t : record
    set     : set_t;
    way     : way_t;
    owner   : boolean;
    tile    : tile_t;
    version : version_t;
  end;

  entry_t : record
    complete : boolean;
    count    : 0..LOOKUPS;
    lookup   : array [index_t] of slot_t;
  end;

-- ---------------------------------------------------------------------------
-- State
-- ---------------------------------------------------------------------------

var
  -- front
  tap_used      : array [tile_t] of boolean;
  tap_count     : 0..LOOKUPS;
  clears_issued : 0..MAX_CLEARS;

  -- tag stage
  read_stage    : stage_t;
  compare_stage : stage_t;
  tag_ram       : array [set_t] of array [way_t] of tile_t;
  tag_valid     : array [set_t] of array [way_t] of boolean;
  lru           : array [set_t] of way_t;
  bypass        : array [0..1] of bypass_t;
  version       : version_t;

  -- reorder queue and banks
  queue         : array [0..QUEUE - 1] of entry_t;
  queue_count   : 0..QUEUE;
  bank          : array [set_t] of array [way_t] of line_t;
  write_cycle   : 0..FILL_CYCLES;

  -- miss path and fill buffer
  misses        : array [0..MISS_LIMIT - 1] of line_t;
  miss_count    : 0..MISS_LIMIT;
  buffer_full   : boolean;
  buffer        : line_t;

-- ---------------------------------------------------------------------------
-- Helpers
-- ---------------------------------------------------------------------------

function set_of(tile : tile_t) : set_t;
begin
  return tile % SETS;
end;

procedure empty_stage(var stage : stage_t);
begin
  stage.full := false;
  undefine stage.kind;
  undefine stage.tile;
  undefine stage.index;
  undefine stage.last;
  undefine stage.sampled;
end;

procedure clear_bypass();
begin
  for i : 0..1 do
    bypass[i].valid := false;
    undefine bypass[i].set;
    undefine bypass[i].way;
    undefine bypass[i].tile;
  end;
end;

function stalled() : boolean;
begin
  return STALL_WHEN_FULL & compare_stage.full & compare_stage.kind = TILE_LOOKUP
         & compare_stage.index = 0 & queue_count = QUEUE;
end;

function head_owner() : 0..LOOKUPS;
begin
  for i : index_t do
    if i < queue[0].count then
      if queue[0].lookup[i].owner then
        return i;
      end;
    end;
  end;
  return LOOKUPS;
end;

function head_can_read() : boolean;
begin
  return queue_count > 0 & queue[0].complete
         & (head_owner() = LOOKUPS | !HEAD_WAITS_FOR_FILL);
end;

function queued(s : set_t; w : way_t) : boolean;
begin
  for q : 0..QUEUE - 1 do
    if q < queue_count then
      for i : index_t do
        if i < queue[q].count then
          if queue[q].lookup[i].set = s & queue[q].lookup[i].way = w then
            return true;
          end;
        end;
      end;
    end;
  end;
  return false;
end;

function drained() : boolean;
begin
  return !read_stage.full & !compare_stage.full & queue_count = 0
         & miss_count = 0 & !buffer_full & tap_count = 0;
end;

-- ---------------------------------------------------------------------------
-- Start
-- ---------------------------------------------------------------------------

-- Tag and bank contents start unknown, and valid and LRU start cleared.
startstate "out of reset"
begin
  for t : tile_t do
    tap_used[t] := false;
  end;
  tap_count := 0;
  clears_issued := 0;
  empty_stage(read_stage);
  empty_stage(compare_stage);
  undefine tag_ram;
  for s : set_t do
    for w : way_t do
      tag_valid[s][w] := false;
    end;
    lru[s] := 0;
  end;
  clear_bypass();
  version := 0;
  undefine queue;
  queue_count := 0;
  undefine bank;
  write_cycle := 0;
  undefine misses;
  miss_count := 0;
  buffer_full := false;
  undefine buffer;
end;

-- ---------------------------------------------------------------------------
-- One clock cycle
-- ---------------------------------------------------------------------------

-- The inputs of a cycle are the front's lookup, clear token or bubble, and
-- a fill arriving at the fill buffer.
ruleset input : 0..2; tile : tile_t; last : boolean; fill : boolean do
rule "clock"
  (input = 0 -> (tile = 0 & !last))
  & (input = 1 -> (!tap_used[tile] & (tap_count = LOOKUPS - 1 -> last)))
  & (input = 2 -> (tile = 0 & !last & tap_count = 0 & clears_issued < MAX_CLEARS))
  & (input != 0 -> (!read_stage.full | !stalled()))
  & (fill -> (!buffer_full & miss_count > 0))
==>
var advance    : boolean;
var head       : 0..LOOKUPS;
var slot       : slot_t;
var set        : set_t;
var tag        : array [way_t] of tile_t;
var hit        : boolean;
var way        : way_t;
var write      : boolean;
var write_set  : set_t;
var write_way  : way_t;
var write_tile : tile_t;
var tail       : 0..QUEUE - 1;
begin
  advance := compare_stage.full & !stalled();
  write := false;

  -- Head: fill write, then bank read
  if queue_count > 0 & queue[0].complete then
    head := head_owner();
    if head < LOOKUPS & buffer_full & write_cycle < FILL_CYCLES then
      write_cycle := write_cycle + 1;
      if write_cycle = 1 then
        undefine bank[queue[0].lookup[head].set][queue[0].lookup[head].way];
      end;
      if write_cycle = FILL_CYCLES then
        if buffer.tile != queue[0].lookup[head].tile
           | buffer.version != queue[0].lookup[head].version then
          error "fill does not match the tap that owns it";
        end;
        bank[queue[0].lookup[head].set][queue[0].lookup[head].way] := buffer;
        queue[0].lookup[head].owner := false;
        buffer_full := false;
        undefine buffer;
        write_cycle := 0;
      end;
    elsif head_can_read() then
      for i : index_t do
        if i < queue[0].count then
          slot := queue[0].lookup[i];
          if isundefined(bank[slot.set][slot.way].tile) then
            error "tap reads a line that is not written";
          end;
          if bank[slot.set][slot.way].tile != slot.tile then
            error "tap reads the texels of another tile";
          end;
          if bank[slot.set][slot.way].version != slot.version then
            error "tap reads a line cached before a clear";
          end;
        end;
      end;
      for q : 0..QUEUE - 1 do
        if q + 1 < queue_count then
          queue[q] := queue[q + 1];
        end;
      end;
      undefine queue[queue_count - 1];
      queue_count := queue_count - 1;
    end;
  end;

  -- Fill arrival, in miss order
  if fill then
    buffer_full := true;
    buffer := misses[0];
    for m : 0..MISS_LIMIT - 1 do
      if m + 1 < miss_count then
        misses[m] := misses[m + 1];
      end;
    end;
    undefine misses[miss_count - 1];
    miss_count := miss_count - 1;
  end;

  -- Compare stage
  if advance & compare_stage.kind = CLEAR_TOKEN then
    -- A cleared way's old tag is dropped from the state. A lookup that still
    -- compares against it then stops on the unknown tag.
    if CLEAR_CLEARS_VALID then
      for s : set_t do
        for w : way_t do
          tag_valid[s][w] := false;
          undefine tag_ram[s][w];
        end;
        lru[s] := 0;
      end;
    end;
    clear_bypass();
    version := version + 1;
  end;

  if advance & compare_stage.kind = TILE_LOOKUP then
    set := set_of(compare_stage.tile);

    -- Tags as read, with the bypass applied oldest first
    for w : way_t do
      if isundefined(compare_stage.sampled[w]) then
        undefine tag[w];
      else
        tag[w] := compare_stage.sampled[w];
      end;
    end;
    for i : 0..1 do
      if 1 - i < BYPASS_ENTRIES then
        if bypass[1 - i].valid & bypass[1 - i].set = set then
          tag[bypass[1 - i].way] := bypass[1 - i].tile;
        end;
      end;
    end;

    hit := false;
    for w : way_t do
      if tag_valid[set][w] then
        if isundefined(tag[w]) then
          error "valid way compared against an unknown tag";
        end;
        if tag[w] = compare_stage.tile then
          hit := true;
          way := w;
        end;
      end;
    end;

    if hit then
      if LRU_ON_HIT then
        lru[set] := 1 - way;
      end;
    else
      if !tag_valid[set][0] then
        way := 0;
      elsif !tag_valid[set][1] then
        way := 1;
      else
        way := lru[set];
      end;
      lru[set] := 1 - way;
      tag_valid[set][way] := true;
      write := true;
      write_set := set;
      write_way := way;
      write_tile := compare_stage.tile;
      bypass[1] := bypass[0];
      bypass[0].valid := true;
      bypass[0].set := set;
      bypass[0].way := way;
      bypass[0].tile := compare_stage.tile;
      misses[miss_count].tile := compare_stage.tile;
      misses[miss_count].version := version;
      miss_count := miss_count + 1;
    end;

    -- Allocation; the head may have popped above, so the tail is recounted
    if compare_stage.index = 0 then
      if queue_count = QUEUE then
        error "allocation into a full reorder queue";
      end;
      tail := queue_count;
      queue[tail].complete := false;
      queue[tail].count := 0;
      queue_count := queue_count + 1;
    else
      tail := queue_count - 1;
      for i : index_t do
        if i < queue[tail].count then
          if !hit & queue[tail].lookup[i].set = set & queue[tail].lookup[i].way = way then
            error "tap evicts its own earlier tile";
          end;
        end;
      end;
    end;
    queue[tail].lookup[queue[tail].count].set := set;
    queue[tail].lookup[queue[tail].count].way := way;
    queue[tail].lookup[queue[tail].count].owner := !hit;
    queue[tail].lookup[queue[tail].count].tile := compare_stage.tile;
    queue[tail].lookup[queue[tail].count].version := version;
    queue[tail].count := queue[tail].count + 1;
    if compare_stage.last then
      queue[tail].complete := true;
    end;
  end;

  -- Pipeline registers
  if advance then
    empty_stage(compare_stage);
  end;
  if read_stage.full & !compare_stage.full then
    compare_stage := read_stage;
    empty_stage(read_stage);
  end;

  -- The array is read at this edge before the write of this cycle lands.
  if input != 0 then
    read_stage.full := true;
    if input = 1 then
      read_stage.kind := TILE_LOOKUP;
      read_stage.tile := tile;
      read_stage.index := tap_count;
      read_stage.last := last;
      for w : way_t do
        if isundefined(tag_ram[set_of(tile)][w]) then
          undefine read_stage.sampled[w];
        else
          read_stage.sampled[w] := tag_ram[set_of(tile)][w];
        end;
      end;
      if last then
        for t : tile_t do
          tap_used[t] := false;
        end;
        tap_count := 0;
      else
        tap_used[tile] := true;
        tap_count := tap_count + 1;
      end;
    else
      read_stage.kind := CLEAR_TOKEN;
      clears_issued := clears_issued + 1;
    end;
  end;

  if write then
    tag_ram[write_set][write_way] := write_tile;
  end;

  -- Forget bank lines that no valid tag and no queued tap can reach
  for s : set_t do
    for w : way_t do
      if !tag_valid[s][w] & !queued(s, w) then
        undefine bank[s][w];
      end;
    end;
  end;
end;
endruleset;

-- ---------------------------------------------------------------------------
-- Properties
-- ---------------------------------------------------------------------------

function owners() : 0..MISS_LIMIT;
var count : 0..MISS_LIMIT;
begin
  count := 0;
  for q : 0..QUEUE - 1 do
    if q < queue_count then
      for i : index_t do
        if i < queue[q].count then
          if queue[q].lookup[i].owner then
            count := count + 1;
          end;
        end;
      end;
    end;
  end;
  return count;
end;

invariant "one miss request and one fill per owner flag"
  owners() = miss_count + (buffer_full ? 1 : 0);

liveness "pipeline always drains"
  drained();
