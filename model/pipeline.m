-- Tag and data pipeline of the even cache

const
  BUFFER_DEPTH : 2;
  PROBE_DEPTH : 3;
  MISS_DEPTH : 3;
  MISS_LIMIT : 2 * PROBE_DEPTH;
  INVALID : 3;
  PARTNER : 3;

  -- Each of these is changed by one run of make model that must fail.
  HELD_TAG_REPLACE : true;
  READ_WHILE_HELD : false;

  -- One of them fixes the lookups to line 0, then lines 1, 2 and 0 back to
  -- back, with no help from the odd cache.
  DIRECTED : false;

  -- Those runs look for false hits alone, because a duplicate miss is
  -- shorter to reach and harms no data.
  CHECK_DUPLICATE_MISS : true;

type
  -- lines 0 and 1 share set 0, line 2 is in set 1
  Line : 0..2;
  Tag : 0..3;
  Fill : 0..3;
  Set : 0..1;
  Lookup : 0..3;
  Cycle : 0..15;

  Buffer : record
    count : 0..BUFFER_DEPTH;
    line : array [0..BUFFER_DEPTH - 1] of Line;
  end;

  Stage : record
    full : boolean;
    line : Line;
    reuse : boolean;
    read : boolean;
    tag : Tag;
    replaced : boolean;
  end;

  Beat : record
    line : Line;
    hit : boolean;
    partner_miss : boolean;
  end;

  ProbeQueue : record
    count : 0..PROBE_DEPTH;
    beat : array [0..PROBE_DEPTH - 1] of Beat;
  end;

  -- The pipe's misses in order. The first arrived of them are in the fill
  -- queue, and the first sent have left the miss queue.
  MissList : record
    count : 0..MISS_LIMIT;
    sent : 0..MISS_LIMIT;
    arrived : 0..MISS_LIMIT;
    fill : array [0..MISS_LIMIT - 1] of Fill;
  end;

var
  cycle : Cycle;
  tag : array [Set] of Tag;
  buffer : Buffer;
  read_stage : Stage;
  compare_stage : Stage;
  last : Tag;
  probe_queue : ProbeQueue;
  bank : array [Set] of Tag;
  misses : MissList;
  reference : array [Set] of Tag;

function set_of(l : Line) : Set;
begin
  if l = 2 then
    return 1;
  end;
  return 0;
end;

function directed_lookup(c : Cycle) : Lookup;
begin
  switch c
    case 0: return 1;
    case 8: return 2;
    case 9: return 3;
    case 10: return 1;
  end;
  return 0;
end;

procedure clear_stage(var s : Stage);
begin
  undefine s;
  s.full := false;
end;

procedure append_miss(f : Fill);
begin
  assert misses.count < MISS_LIMIT "more misses than the probe queue holds";
  misses.fill[misses.count] := f;
  misses.count := misses.count + 1;
end;

procedure take_fill(f : Fill);
begin
  assert misses.fill[0] = f "fill out of miss order";
  for i := 0 to MISS_LIMIT - 2 do
    if i + 1 < misses.count then
      misses.fill[i] := misses.fill[i + 1];
    end;
  end;
  misses.count := misses.count - 1;
  undefine misses.fill[misses.count];
  misses.sent := misses.sent - 1;
  misses.arrived := misses.arrived - 1;
end;

startstate "tags invalid"
begin
  cycle := 0;
  for s : Set do
    tag[s] := INVALID;
    bank[s] := INVALID;
    reference[s] := INVALID;
  end;
  undefine buffer;
  buffer.count := 0;
  clear_stage(read_stage);
  clear_stage(compare_stage);
  last := INVALID;
  undefine probe_queue;
  probe_queue.count := 0;
  undefine misses;
  misses.count := 0;
  misses.sent := 0;
  misses.arrived := 0;
end;

-- One rule firing is one clock cycle. The odd cache is reduced to a hold
-- that it may add in any cycle and a miss that it may add to any beat.

ruleset next : Lookup; take : boolean; fill : boolean; partner_hold : boolean; partner_miss : boolean do
  rule "cycle"
    !DIRECTED | (next = directed_lookup(cycle) & !partner_hold & !partner_miss)
  ==>
  var hold : boolean;
  var reading : boolean;
  var read_value : Tag;
  var hit : boolean;
  var found : boolean;
  var drained : Line;
  var head : Beat;
  var needed : 0..2;
  var s : Set;
  begin
    if DIRECTED & cycle < 15 then
      cycle := cycle + 1;
    end;

    -- decide the stall from registered state
    hold := compare_stage.full
            & (buffer.count = BUFFER_DEPTH
               | probe_queue.count = PROBE_DEPTH
               | misses.count - misses.sent > MISS_DEPTH - 2
               | partner_hold);

    -- read the tag macro
    -- A held read stage does not read, so that no drain can make its tag
    -- stale before it reaches the compare stage.
    reading := read_stage.full & !read_stage.reuse & !read_stage.read
               & (READ_WHILE_HELD | !hold);
    if reading then
      read_value := tag[set_of(read_stage.line)];
    end;

    -- compare against buffered writes, youngest first
    if compare_stage.full & !hold then
      s := set_of(compare_stage.line);
      if compare_stage.reuse then
        hit := true;
      else
        found := false;
        for i := BUFFER_DEPTH - 1 to 0 by -1 do
          if !found & i < buffer.count then
            if set_of(buffer.line[i]) = s then
              hit := buffer.line[i] = compare_stage.line;
              found := true;
            end;
          end;
        end;
        if !found then
          hit := compare_stage.tag = compare_stage.line;
        end;
      end;

      -- check against a sequential direct-mapped cache
      if hit then
        assert reference[s] = compare_stage.line "false hit";
      elsif CHECK_DUPLICATE_MISS then
        assert reference[s] != compare_stage.line "duplicate miss";
      end;
      reference[s] := compare_stage.line;
    end;

    -- data stage takes its head beat once its fills are in
    if probe_queue.count > 0 then
      head := probe_queue.beat[0];
      s := set_of(head.line);
      needed := 0;
      if !head.hit then
        needed := needed + 1;
      end;
      if head.partner_miss then
        needed := needed + 1;
      end;
      if misses.arrived >= needed then
        if !head.hit then
          take_fill(head.line);
          bank[s] := head.line;
        end;
        if head.partner_miss then
          take_fill(PARTNER);
        end;
        assert bank[s] = head.line "probe uses another line's data";
        for i := 0 to PROBE_DEPTH - 2 do
          if i + 1 < probe_queue.count then
            probe_queue.beat[i] := probe_queue.beat[i + 1];
          end;
        end;
        probe_queue.count := probe_queue.count - 1;
        undefine probe_queue.beat[probe_queue.count];
      end;
    end;

    -- strip takes a miss and returns a fill, both in miss order
    if fill & misses.arrived < misses.sent then
      misses.arrived := misses.arrived + 1;
    end;
    if take & misses.sent < misses.count then
      misses.sent := misses.sent + 1;
    end;

    -- drain the oldest write in a cycle without a read
    undefine drained;
    if !reading & buffer.count > 0 then
      drained := buffer.line[0];
      tag[set_of(drained)] := drained;
      for i := 0 to BUFFER_DEPTH - 2 do
        if i + 1 < buffer.count then
          buffer.line[i] := buffer.line[i + 1];
        end;
      end;
      buffer.count := buffer.count - 1;
      undefine buffer.line[buffer.count];
    end;

    -- a held lookup takes the drained tag of its set
    if !isundefined(drained) & hold & HELD_TAG_REPLACE then
      if set_of(compare_stage.line) = set_of(drained) then
        compare_stage.tag := drained;
        compare_stage.replaced := true;
      end;
    end;

    -- finish the compare, the even cache's miss ahead of the odd one's
    if compare_stage.full & !hold then
      probe_queue.beat[probe_queue.count].line := compare_stage.line;
      probe_queue.beat[probe_queue.count].hit := hit;
      probe_queue.beat[probe_queue.count].partner_miss := partner_miss;
      probe_queue.count := probe_queue.count + 1;
      if !hit then
        buffer.line[buffer.count] := compare_stage.line;
        buffer.count := buffer.count + 1;
        append_miss(compare_stage.line);
      end;
      if partner_miss then
        append_miss(PARTNER);
      end;
    end;

    -- register the read
    if reading then
      read_stage.tag := read_value;
      read_stage.read := true;
    end;

    -- advance the stages
    if !hold then
      if read_stage.full then
        compare_stage := read_stage;
        compare_stage.replaced := false;
        undefine compare_stage.read;
      else
        clear_stage(compare_stage);
      end;
      clear_stage(read_stage);
      if next > 0 then
        read_stage.full := true;
        read_stage.line := next - 1;
        read_stage.reuse := last = next - 1;
        read_stage.read := false;
        last := next - 1;
      end;
    end;
  end;
end;

-- deadlock freedom

liveness "every lookup leaves the data stage"
  !read_stage.full & !compare_stage.full & probe_queue.count = 0;

-- cases that must be reached

cover "a held lookup takes a drained tag"
  compare_stage.full & compare_stage.replaced;

cover "the stage holds on a full write buffer"
  compare_stage.full & buffer.count = BUFFER_DEPTH;

cover "a lookup reuses the previous result"
  compare_stage.full & compare_stage.reuse;

cover "the data stage waits for a fill"
  probe_queue.count > 0 & !probe_queue.beat[0].hit & misses.arrived = 0;

cover "a beat waits for two fills"
  probe_queue.count > 0 & !probe_queue.beat[0].hit & probe_queue.beat[0].partner_miss;
