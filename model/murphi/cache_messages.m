-- Cache miss, fill and coalescing messages
--
-- Two slices on one line bus and two nodes that share one cache index. Each
-- slice has one query, so it has at most one lookup outstanding. The memory
-- network may deliver the next beat of any outstanding read, with OKAY or an
-- error response. The core reset may come at any point. It is limited to one
-- by a ghost counter, because a reset would otherwise answer every lookup and
-- hide a hang from the liveness check. The start state holds arbitrary tag and
-- data contents, as after a reset.
--
-- Left out: the line is two beats (one per data row) instead of eight, and
-- the index conflict rule lets only one read be outstanding for one index, so
-- beats of two reads never interleave here. The pipeline model has two
-- indexes for that.

const
  SLICES: 2;
  NODES: 2;
  BEATS: 2;
  READS: 2;

type
  slice_t: 0..SLICES-1;
  node_t: 0..NODES-1;
  beat_t: 0..BEATS-1;
  read_t: 0..READS-1;
  version_t: 0..1;

  word_t: record
    node: node_t;
    version: version_t;
  end;

  request_state_t: enum { REQ_IDLE, REQ_READY, REQ_PARKED, REQ_WAIT,
                          REQ_ERROR, REQ_STREAM };

  request_t: record
    state: request_state_t;
    node: node_t;
    read: read_t;
    merged: boolean;
  end;

  miss_state_t: enum { MISS_FREE, MISS_NEW, MISS_OUT, MISS_HELD };

  miss_t: record
    state: miss_state_t;
    node: node_t;
    beats: 0..BEATS;
    failed: boolean;
    waiters: 0..SLICES;
  end;

  memory_read_t: record
    active: boolean;
    node: node_t;
    beats: 0..BEATS;
  end;

  stream_t: record
    active: boolean;
    slice: slice_t;
    node: node_t;
    beat: beat_t;
  end;

  slice_state_t: enum { SLICE_IDLE, SLICE_SENT, SLICE_WAIT, SLICE_HOLD };

  requester_t: record
    state: slice_state_t;
    node: node_t;
    beats: 0..BEATS;
    error_allowed: boolean;
    expect_hit: boolean;
  end;

var
  tag_valid: boolean;
  tag_node: node_t;
  data: array [beat_t] of word_t;
  clearing: boolean;
  requests: array [slice_t] of request_t;
  misses: array [read_t] of miss_t;
  stream: stream_t;
  buffer_free: array [slice_t] of boolean;
  memory: array [read_t] of memory_read_t;
  memory_version: version_t;
  slices: array [slice_t] of requester_t;
  resets_left: 0..1;

-- Forget idle fields
procedure tidy();
begin
  for s: slice_t do
    if requests[s].state = REQ_IDLE then
      undefine requests[s].node;
      undefine requests[s].merged;
    end;
    if requests[s].state != REQ_WAIT then
      undefine requests[s].read;
    end;
    if slices[s].state = SLICE_IDLE | slices[s].state = SLICE_HOLD then
      undefine slices[s].node;
      undefine slices[s].beats;
      undefine slices[s].error_allowed;
      undefine slices[s].expect_hit;
    end;
  end;
  for r: read_t do
    if misses[r].state = MISS_FREE then
      undefine misses[r].node;
      undefine misses[r].beats;
      undefine misses[r].failed;
      undefine misses[r].waiters;
    end;
    if !memory[r].active then
      undefine memory[r].node;
      undefine memory[r].beats;
    end;
  end;
  if !stream.active then
    undefine stream.slice;
    undefine stream.node;
    undefine stream.beat;
  end;
  if !tag_valid then
    undefine tag_node;
  end;
end;

function read_of_node(n: node_t): read_t;
begin
  for r: read_t do
    if misses[r].state != MISS_FREE & misses[r].node = n then
      return r;
    end;
  end;
  error "no read for node";
end;

function node_outstanding(n: node_t): boolean;
begin
  return exists r: read_t do misses[r].state != MISS_FREE & misses[r].node = n endexists;
end;

function index_outstanding(): boolean;
begin
  return exists r: read_t do misses[r].state != MISS_FREE endexists;
end;

function any_read(): read_t;
begin
  for r: read_t do
    if misses[r].state != MISS_FREE then
      return r;
    end;
  end;
  error "no read outstanding";
end;

-- Answer or replay the lookups that wait on a read
procedure release(r: read_t);
begin
  for s: slice_t do
    if requests[s].state = REQ_WAIT & requests[s].read = r then
      if misses[r].failed & requests[s].merged then
        requests[s].state := REQ_ERROR;
        if misses[r].node = slices[s].node then
          slices[s].error_allowed := true;
        end;
      else
        requests[s].state := REQ_READY;
      end;
      requests[s].merged := false;
    end;
  end;
end;

-- Reset everything but the memories
procedure core_reset();
begin
  for s: slice_t do
    requests[s].state := REQ_IDLE;
    slices[s].state := SLICE_IDLE;
    buffer_free[s] := true;
  end;
  for r: read_t do
    misses[r].state := MISS_FREE;
    memory[r].active := false;
  end;
  stream.active := false;
  clearing := true;
end;

startstate "power up"
  begin
    core_reset();
    memory_version := 0;
    resets_left := 1;
    tag_valid := true;
    tag_node := 0;
    data[0].node := 1;
    data[0].version := 1;
    data[1].node := 0;
    data[1].version := 0;
    tidy();
  end;

-- Slice side

ruleset s: slice_t; n: node_t do
  rule "slice sends a lookup"
    slices[s].state = SLICE_IDLE & !clearing
  ==>
  begin
    slices[s].state := SLICE_SENT;
    slices[s].node := n;
    slices[s].beats := 0;
    slices[s].error_allowed := false;
    slices[s].expect_hit := false;
    tidy();
  end;
end;

ruleset s: slice_t do
  rule "cache takes the lookup"
    slices[s].state = SLICE_SENT
  ==>
  begin
    if requests[s].state != REQ_IDLE then
      error "lookup while one is outstanding";
    end;
    requests[s].state := REQ_READY;
    requests[s].node := slices[s].node;
    requests[s].merged := false;
    slices[s].state := SLICE_WAIT;
    tidy();
  end;

  rule "slice frees its line buffer"
    slices[s].state = SLICE_HOLD
  ==>
  begin
    if buffer_free[s] then
      error "line_free for a free buffer";
    end;
    buffer_free[s] := true;
    slices[s].state := SLICE_IDLE;
    tidy();
  end;
end;

-- Lookup

-- Start the stream of a hit, or park it until the slice and the bus are free
procedure hit(s: slice_t);
var r: read_t;
begin
  if buffer_free[s] & !stream.active then
    buffer_free[s] := false;
    requests[s].state := REQ_STREAM;
    stream.active := true;
    stream.slice := s;
    stream.node := requests[s].node;
    stream.beat := 0;
    if requests[s].merged & node_outstanding(requests[s].node) then
      r := read_of_node(requests[s].node);
      if misses[r].state != MISS_HELD then
        error "held read is not held";
      end;
      misses[r].waiters := misses[r].waiters - 1;
      if misses[r].waiters = 0 then
        release(r);
        misses[r].state := MISS_FREE;
      end;
    end;
    requests[s].merged := false;
    slices[s].expect_hit := false;
  else
    requests[s].state := REQ_PARKED;
  end;
end;

ruleset s: slice_t do
  rule "lookup"
    !clearing &
    (requests[s].state = REQ_READY |
     (requests[s].state = REQ_PARKED & buffer_free[s] & !stream.active))
  ==>
  var node: node_t;
  var r: read_t;
  var slot: read_t;
  begin
    node := requests[s].node;
    if index_outstanding() then
      r := any_read();
      if misses[r].node = node & misses[r].state = MISS_HELD then
        if !(tag_valid & tag_node = node) then
          error "held line is not valid";
        end;
        hit(s);
      elsif misses[r].node = node then
        requests[s].state := REQ_WAIT;
        requests[s].read := r;
        requests[s].merged := true;
        misses[r].waiters := misses[r].waiters + 1;
      else
        requests[s].state := REQ_WAIT;
        requests[s].read := r;
        requests[s].merged := false;
      end;
    elsif tag_valid & tag_node = node then
      hit(s);
    else
      if slices[s].expect_hit then
        error "a coalesced lookup missed again";
      end;
      slot := 0;
      for q: read_t do
        if misses[q].state = MISS_FREE then
          slot := q;
        end;
      end;
      tag_valid := false;
      misses[slot].state := MISS_NEW;
      misses[slot].node := node;
      misses[slot].beats := 0;
      misses[slot].failed := false;
      misses[slot].waiters := 1;
      requests[s].state := REQ_WAIT;
      requests[s].read := slot;
      requests[s].merged := true;
    end;
    tidy();
  end;
end;

-- Miss handling

ruleset r: read_t do
  rule "issue the read"
    misses[r].state = MISS_NEW & !stream.active
  ==>
  begin
    if memory[r].active then
      error "read ID in use";
    end;
    misses[r].state := MISS_OUT;
    memory[r].active := true;
    memory[r].node := misses[r].node;
    memory[r].beats := 0;
    tidy();
  end;
end;

ruleset r: read_t; bad: boolean do
  rule "memory returns a beat"
    memory[r].active
  ==>
  var beat: beat_t;
  begin
    beat := memory[r].beats;
    if misses[r].state != MISS_OUT | misses[r].beats != beat then
      error "unexpected read beat";
    end;

    -- Write the beat, good or bad
    data[beat].node := memory[r].node;
    data[beat].version := memory_version;
    misses[r].beats := beat + 1;
    misses[r].failed := misses[r].failed | bad;
    memory[r].beats := beat + 1;

    -- Hold a good line for its waiters, then let other nodes miss
    if beat = BEATS - 1 then
      memory[r].active := false;
      if !misses[r].failed then
        tag_valid := true;
        tag_node := misses[r].node;
        misses[r].state := MISS_HELD;
        for s: slice_t do
          if requests[s].state = REQ_WAIT & requests[s].read = r & requests[s].merged then
            requests[s].state := REQ_READY;
            slices[s].expect_hit := true;
          end;
        end;
      else
        release(r);
        misses[r].state := MISS_FREE;
      end;
    end;
    tidy();
  end;
end;

-- Line streaming

rule "stream a beat"
  stream.active
==>
var s: slice_t;
var beat: beat_t;
begin
  s := stream.slice;
  beat := stream.beat;
  if slices[s].state != SLICE_WAIT | slices[s].beats != beat then
    error "unexpected line beat";
  end;
  if data[beat].node != slices[s].node | data[beat].version != memory_version then
    error "line beat holds another node's data";
  end;
  slices[s].beats := beat + 1;
  if beat = BEATS - 1 then
    stream.active := false;
    requests[s].state := REQ_IDLE;
    slices[s].state := SLICE_HOLD;
  else
    stream.beat := beat + 1;
  end;
  tidy();
end;

ruleset s: slice_t do
  rule "send the error beat"
    requests[s].state = REQ_ERROR & buffer_free[s] & !stream.active
  ==>
  begin
    if slices[s].state != SLICE_WAIT | slices[s].beats != 0 then
      error "unexpected error beat";
    end;
    if !slices[s].error_allowed then
      error "error beat without an AXI error";
    end;
    buffer_free[s] := false;
    requests[s].state := REQ_IDLE;
    slices[s].state := SLICE_HOLD;
    tidy();
  end;
end;

-- Tag clearing, core reset and base write

rule "clear the tag"
  clearing
==>
begin
  tag_valid := false;
  clearing := false;
  tidy();
end;

ruleset v: version_t do
  rule "core reset"
    resets_left > 0
  ==>
  begin
    core_reset();
    memory_version := v;
    resets_left := resets_left - 1;
    tidy();
  end;

  rule "base write"
    forall s: slice_t do slices[s].state = SLICE_IDLE endforall
  ==>
  begin
    memory_version := v;
    clearing := true;
    tidy();
  end;
end;

-- Properties

-- The tag can be written invalid by a later miss while the line streams. The
-- read of that miss is held until the stream ends.
invariant "a streamed line holds the requested node"
  stream.active ->
    ((tag_valid & tag_node = stream.node |
      exists r: read_t do misses[r].state = MISS_NEW endexists) &
     forall b: beat_t do
       b < stream.beat |
       (data[b].node = stream.node & data[b].version = memory_version)
     endforall);

invariant "a valid tag holds its node's current data"
  (tag_valid & !clearing) ->
    forall b: beat_t do
      data[b].node = tag_node & data[b].version = memory_version
    endforall;

invariant "one read for each index"
  !(misses[0].state != MISS_FREE & misses[1].state != MISS_FREE);

invariant "a waiting request names an outstanding read"
  forall s: slice_t do
    requests[s].state = REQ_WAIT -> misses[requests[s].read].state != MISS_FREE
  endforall;

ruleset s: slice_t do
  liveness "every lookup is answered"
    slices[s].state != SLICE_WAIT & slices[s].state != SLICE_SENT;
end;
