-- Cache lookup pipeline, cycle by cycle
--
-- One rule is one clock cycle of the cache. Its ruleset parameters are the
-- inputs of that cycle: a request from each slice, the beat that the memory
-- network returns, arready and the line_free pulses. The registers follow the
-- RTL: the request table, the lookup register between tag read and compare,
-- the tag array with one port shared by the fill, the invalidate, the clear
-- walker and the lookup (in that priority), the table of outstanding reads,
-- the issue and AR registers, the R beat register, and the stream engine with its output
-- stage. The round-robin arbiter is modelled exactly. The start state holds
-- arbitrary tag and data contents, as after a reset.
--
-- Left out: two slices of one line bus with one query each, so the second bus
-- and its data macro conflicts are not modelled. Nodes 0 and 1 share index 0,
-- node 2 has index 1. Two read IDs. The data of a line is two words, one for
-- each data row, read by four line beats each. The memory network returns
-- any beat of any read after arready, so its latency is from one cycle up.
-- Only one core reset is taken, because a reset would otherwise answer every
-- lookup and hide a hang from the liveness check.

const
  REQUESTERS: 2;
  NODES: 3;
  INDEXES: 2;
  READS: 2;
  BEATS: 2;
  LINE_BEATS: 8;

type
  requester_t: 0..REQUESTERS-1;
  node_t: 0..NODES-1;
  index_t: 0..INDEXES-1;
  read_t: 0..READS-1;
  beat_t: 0..BEATS-1;
  line_beat_t: 0..LINE_BEATS-1;
  version_t: 0..1;

  word_t: record
    node: node_t;
    version: version_t;
  end;

  tag_t: record
    valid: boolean;
    node: node_t;
  end;

  request_state_t: enum { REQ_IDLE, REQ_READY, REQ_PARKED, REQ_LOOKUP,
                          REQ_WAIT, REQ_ERROR, REQ_STREAM };

  request_t: record
    state: request_state_t;
    node: node_t;
    read: read_t;
    failed: boolean;
    merged: boolean;
  end;

  miss_state_t: enum { MISS_FREE, MISS_ALLOC, MISS_ISSUE, MISS_OUT, MISS_HELD };

  miss_t: record
    state: miss_state_t;
    node: node_t;
    second: boolean;
    failed: boolean;
    stale: boolean;
    done: boolean;
    waiters: 0..REQUESTERS;
  end;

  beat_register_t: record
    valid: boolean;
    read: read_t;
    bad: boolean;
    word: word_t;
  end;

  engine_t: record
    active: boolean;
    failed: boolean;
    requester: requester_t;
    index: index_t;
    beat: line_beat_t;
  end;

  output_t: record
    valid: boolean;
    failed: boolean;
    requester: requester_t;
    beat: line_beat_t;
    word: word_t;
  end;

  memory_read_t: record
    active: boolean;
    node: node_t;
    beats: 0..BEATS;
  end;

  slice_state_t: enum { SLICE_IDLE, SLICE_WAIT, SLICE_HOLD };

  slice_t: record
    state: slice_state_t;
    node: node_t;
    beats: 0..LINE_BEATS;
    error_allowed: boolean;
    expect_hit: boolean;
  end;

  state_t: record
    tag: array [index_t] of tag_t;
    data: array [index_t] of array [beat_t] of word_t;
    request: array [requester_t] of request_t;
    lookup_valid: boolean;
    lookup_requester: requester_t;
    tag_read: tag_t;
    last_pick: requester_t;
    miss: array [read_t] of miss_t;
    issue_valid: boolean;
    issue_read: read_t;
    ar_valid: boolean;
    ar_read: read_t;
    rbeat: beat_register_t;
    engine: engine_t;
    output: output_t;
    buffer_free: array [requester_t] of boolean;
    clearing: boolean;
    clear_index: index_t;
    memory: array [read_t] of memory_read_t;
    memory_version: version_t;
    slice: array [requester_t] of slice_t;
    resets_left: 0..1;
  end;

var
  st: state_t;

function index_of(n: node_t): index_t;
begin
  if n = 2 then
    return 1;
  end;
  return 0;
end;

-- Forget idle fields
procedure tidy();
begin
  for r: requester_t do
    if st.request[r].state = REQ_IDLE then
      undefine st.request[r].node;
      undefine st.request[r].merged;
    end;
    if st.request[r].state != REQ_WAIT then
      undefine st.request[r].read;
    end;
    if st.request[r].state != REQ_LOOKUP & st.request[r].state != REQ_ERROR then
      undefine st.request[r].failed;
    end;
    if st.slice[r].state != SLICE_WAIT then
      undefine st.slice[r].node;
      undefine st.slice[r].beats;
      undefine st.slice[r].error_allowed;
      undefine st.slice[r].expect_hit;
    end;
  end;
  if !st.lookup_valid then
    undefine st.lookup_requester;
    undefine st.tag_read;
  elsif !st.tag_read.valid then
    undefine st.tag_read.node;
  end;
  for i: index_t do
    if !st.tag[i].valid then
      undefine st.tag[i].node;
    end;
  end;
  for k: read_t do
    if st.miss[k].state = MISS_FREE then
      undefine st.miss[k].node;
      undefine st.miss[k].second;
      undefine st.miss[k].failed;
      undefine st.miss[k].stale;
      undefine st.miss[k].done;
      undefine st.miss[k].waiters;
    end;
    if !st.memory[k].active then
      undefine st.memory[k].node;
      undefine st.memory[k].beats;
    end;
  end;
  if !st.issue_valid then
    undefine st.issue_read;
  end;
  if !st.ar_valid then
    undefine st.ar_read;
  end;
  if !st.rbeat.valid then
    undefine st.rbeat.read;
    undefine st.rbeat.bad;
    undefine st.rbeat.word;
  end;
  if !st.engine.active then
    undefine st.engine.failed;
    undefine st.engine.requester;
    undefine st.engine.index;
    undefine st.engine.beat;
  end;
  if !st.output.valid then
    undefine st.output.failed;
    undefine st.output.requester;
    undefine st.output.beat;
    undefine st.output.word;
  elsif st.output.failed then
    undefine st.output.beat;
    undefine st.output.word;
  end;
  if !st.clearing then
    undefine st.clear_index;
  end;
end;

-- Reset every register, not the memories
procedure core_reset();
begin
  for r: requester_t do
    st.request[r].state := REQ_IDLE;
    st.buffer_free[r] := true;
    st.slice[r].state := SLICE_IDLE;
  end;
  for k: read_t do
    st.miss[k].state := MISS_FREE;
    st.memory[k].active := false;
  end;
  st.lookup_valid := false;
  st.last_pick := REQUESTERS - 1;
  st.issue_valid := false;
  st.ar_valid := false;
  st.rbeat.valid := false;
  st.engine.active := false;
  st.output.valid := false;
  st.clearing := true;
  st.clear_index := 0;
end;

startstate "power up"
  begin
    core_reset();
    st.memory_version := 0;
    st.resets_left := 1;
    st.tag[0].valid := true;
    st.tag[0].node := 1;
    st.tag[1].valid := true;
    st.tag[1].node := 2;
    for i: index_t do
      for b: beat_t do
        st.data[i][b].node := 0;
        st.data[i][b].version := 1;
      end;
    end;
    tidy();
  end;

-- One clock cycle
ruleset request0: 0..NODES; request1: 0..NODES; deliver: 0..READS;
        bad: boolean; arready: boolean; free0: boolean; free1: boolean;
        base_write: boolean do
  rule "clock"
    (request0 = NODES | st.slice[0].state = SLICE_IDLE) &
    (request1 = NODES | st.slice[1].state = SLICE_IDLE) &
    (deliver = READS | st.memory[deliver].active) &
    (deliver != READS | !bad) &
    (!free0 | st.slice[0].state = SLICE_HOLD) &
    (!free1 | st.slice[1].state = SLICE_HOLD) &
    (!base_write | forall r: requester_t do
                st.slice[r].state = SLICE_IDLE & request0 = NODES & request1 = NODES
              endforall)
  ==>
  var now: state_t;
  var port_busy: boolean;
  var last_beat: boolean;
  var index: index_t;
  var node: node_t;
  var r: requester_t;
  var k: read_t;
  var found: boolean;
  var held: boolean;
  var taken: boolean;
  var pick_found: boolean;
  var pick: requester_t;
  var eligible: boolean;
  var requests: array [requester_t] of 0..NODES;
  var frees: array [requester_t] of boolean;
  begin
    now := st;
    requests[0] := request0;
    requests[1] := request1;
    frees[0] := free0;
    frees[1] := free1;
    port_busy := false;

    -- Fill: write the beat, validate the tag after a good last beat
    if now.rbeat.valid then
      k := now.rbeat.read;
      if now.miss[k].state != MISS_OUT | now.miss[k].done then
        error "unexpected read beat";
      end;
      index := index_of(now.miss[k].node);
      if now.engine.active & !now.engine.failed & now.engine.index = index then
        error "fill writes a line that is being streamed";
      end;
      if !now.miss[k].second then
        st.data[index][0] := now.rbeat.word;
        st.miss[k].second := true;
        st.miss[k].failed := now.rbeat.bad;
      else
        st.data[index][1] := now.rbeat.word;
        st.miss[k].done := true;
        st.miss[k].failed := now.miss[k].failed | now.rbeat.bad;
        port_busy := true;
        if !now.miss[k].failed & !now.rbeat.bad & !now.miss[k].stale then
          st.tag[index].valid := true;
          st.tag[index].node := now.miss[k].node;
        end;
      end;
    end;

    -- Finish a read: hold a good line for its own waiters, else release all
    for j: read_t do
      if now.miss[j].state != MISS_FREE & now.miss[j].done then
        held := !now.miss[j].failed & !now.miss[j].stale;
        for q: requester_t do
          if now.request[q].state = REQ_WAIT & now.request[q].read = j then
            if held then
              if now.request[q].merged then
                st.request[q].state := REQ_READY;
                st.slice[q].expect_hit := true;
              end;
            elsif now.miss[j].failed & now.request[q].merged then
              st.request[q].state := REQ_ERROR;
              st.request[q].failed := true;
              st.request[q].merged := false;
              if now.miss[j].node = now.slice[q].node then
                st.slice[q].error_allowed := true;
              end;
            else
              st.request[q].state := REQ_READY;
              st.request[q].merged := false;
            end;
          end;
        end;
        st.miss[j].done := false;
        if held then
          st.miss[j].state := MISS_HELD;
        else
          st.miss[j].state := MISS_FREE;
        end;
      end;
    end;

    -- Invalidate the tag of one new read
    found := false;
    for j: read_t do
      if !found & !port_busy & now.miss[j].state = MISS_ALLOC then
        found := true;
        port_busy := true;
        st.tag[index_of(now.miss[j].node)].valid := false;
        st.miss[j].state := MISS_ISSUE;
      end;
    end;

    -- Clear one tag
    if now.clearing & !port_busy then
      port_busy := true;
      st.tag[now.clear_index].valid := false;
      if now.clear_index = INDEXES - 1 then
        st.clearing := false;
      else
        st.clear_index := now.clear_index + 1;
      end;
    end;

    -- Compare the lookup
    if now.lookup_valid then
      r := now.lookup_requester;
      node := now.request[r].node;
      index := index_of(node);
      if now.request[r].failed then
        if now.buffer_free[r] & !now.engine.active then
          st.engine.active := true;
          st.engine.failed := true;
          st.engine.requester := r;
          st.buffer_free[r] := false;
          st.request[r].state := REQ_STREAM;
        else
          st.request[r].state := REQ_ERROR;
        end;
      else
        -- One read at most is outstanding or held for an index
        found := false;
        for j: read_t do
          if !found & now.miss[j].state != MISS_FREE & index_of(now.miss[j].node) = index then
            found := true;
            k := j;
          end;
        end;
        if found & now.miss[k].done then
          error "lookup meets a read in its last cycle";
        end;
        if found & !(now.miss[k].state = MISS_HELD & now.miss[k].node = node) then
          st.request[r].state := REQ_WAIT;
          st.request[r].read := k;
          st.request[r].merged := now.miss[k].node = node;
          if now.miss[k].node = node then
            st.miss[k].waiters := now.miss[k].waiters + 1;
          end;
        elsif now.tag_read.valid & now.tag_read.node = node then
          if now.buffer_free[r] & !now.engine.active then
            st.engine.active := true;
            st.engine.failed := false;
            st.engine.requester := r;
            st.engine.index := index;
            st.engine.beat := 0;
            st.buffer_free[r] := false;
            st.request[r].state := REQ_STREAM;
            st.request[r].merged := false;
            st.slice[r].expect_hit := false;
            -- The last waiter of a held line lets other nodes in
            if found & now.request[r].merged then
              st.miss[k].waiters := now.miss[k].waiters - 1;
              if now.miss[k].waiters = 1 then
                st.miss[k].state := MISS_FREE;
                for q: requester_t do
                  if now.request[q].state = REQ_WAIT & now.request[q].read = k then
                    st.request[q].state := REQ_READY;
                    st.request[q].merged := false;
                  end;
                end;
              end;
            end;
          else
            st.request[r].state := REQ_PARKED;
          end;
        elsif found then
          error "held line is not valid";
        else
          if now.slice[r].expect_hit then
            error "a coalesced lookup missed again";
          end;
          found := false;
          for j: read_t do
            if !found & now.miss[j].state = MISS_FREE then
              found := true;
              k := j;
            end;
          end;
          if found then
            st.miss[k].state := MISS_ALLOC;
            st.miss[k].node := node;
            st.miss[k].second := false;
            st.miss[k].failed := false;
            st.miss[k].stale := now.clearing | base_write;
            st.miss[k].done := false;
            st.miss[k].waiters := 1;
            st.request[r].state := REQ_WAIT;
            st.request[r].read := k;
            st.request[r].merged := true;
          else
            st.request[r].state := REQ_READY;
          end;
        end;
      end;
    end;

    -- Send the picked read on the address channel
    taken := false;
    if !now.ar_valid | arready then
      if now.ar_valid then
        k := now.ar_read;
        if now.memory[k].active then
          error "read ID reused while outstanding";
        end;
        st.memory[k].active := true;
        st.memory[k].node := now.miss[k].node;
        st.memory[k].beats := 0;
      end;
      st.ar_valid := now.issue_valid;
      if now.issue_valid then
        st.ar_read := now.issue_read;
      end;
      taken := true;
    end;

    -- Pick a read once its line is not streamed
    if !now.issue_valid | taken then
      st.issue_valid := false;
      found := false;
      for j: read_t do
        if !found & now.miss[j].state = MISS_ISSUE &
           !(now.engine.active & !now.engine.failed &
             now.engine.index = index_of(now.miss[j].node)) then
          found := true;
          st.issue_valid := true;
          st.issue_read := j;
          st.miss[j].state := MISS_OUT;
        end;
      end;
    end;

    -- Take a beat from the memory network
    st.rbeat.valid := false;
    if deliver != READS then
      k := deliver;
      st.rbeat.valid := true;
      st.rbeat.read := k;
      st.rbeat.bad := bad;
      st.rbeat.word.node := now.memory[k].node;
      st.rbeat.word.version := now.memory_version;
      st.memory[k].beats := now.memory[k].beats + 1;
      if now.memory[k].beats = BEATS - 1 then
        st.memory[k].active := false;
      end;
    end;

    -- Stream engine, which waits while a fill writes the data rows
    st.output.valid := false;
    if now.engine.active then
      r := now.engine.requester;
      if now.engine.failed then
        st.output.valid := true;
        st.output.failed := true;
        st.output.requester := r;
        st.engine.active := false;
        st.request[r].state := REQ_IDLE;
      elsif !now.rbeat.valid then
        st.output.valid := true;
        st.output.failed := false;
        st.output.requester := r;
        st.output.beat := now.engine.beat;
        st.output.word := now.data[now.engine.index][now.engine.beat / (LINE_BEATS / BEATS)];
        if now.engine.beat = LINE_BEATS - 1 then
          st.engine.active := false;
          st.request[r].state := REQ_IDLE;
        else
          st.engine.beat := now.engine.beat + 1;
        end;
      end;
    end;

    -- Slices take line beats
    if now.output.valid then
      r := now.output.requester;
      if now.slice[r].state != SLICE_WAIT then
        error "unexpected line beat";
      end;
      if now.output.failed then
        if now.slice[r].beats != 0 | !now.slice[r].error_allowed then
          error "unexpected error beat";
        end;
        st.slice[r].state := SLICE_HOLD;
      else
        if now.slice[r].beats != now.output.beat then
          error "line beat out of order";
        end;
        if now.output.word.node != now.slice[r].node |
           now.output.word.version != now.memory_version then
          error "line beat holds another node's data";
        end;
        st.slice[r].beats := now.output.beat + 1;
        if now.output.beat = LINE_BEATS - 1 then
          st.slice[r].state := SLICE_HOLD;
        end;
      end;
    end;

    -- Line buffer free pulses
    for q: requester_t do
      if frees[q] then
        if now.buffer_free[q] then
          error "line_free for a free buffer";
        end;
        st.buffer_free[q] := true;
        st.slice[q].state := SLICE_IDLE;
      end;
    end;

    -- Requests arrive
    for q: requester_t do
      if requests[q] != NODES then
        if now.request[q].state != REQ_IDLE then
          error "request while one is outstanding";
        end;
        st.request[q].state := REQ_READY;
        st.request[q].node := requests[q];
        st.request[q].merged := false;
        st.slice[q].state := SLICE_WAIT;
        st.slice[q].node := requests[q];
        st.slice[q].beats := 0;
        st.slice[q].error_allowed := false;
        st.slice[q].expect_hit := false;
      end;
    end;

    -- Base write: clear every tag, and cache no read issued before it
    if base_write then
      st.memory_version := 1 - now.memory_version;
      st.clearing := true;
      st.clear_index := 0;
      for j: read_t do
        if now.miss[j].state = MISS_HELD then
          error "held line at a base write";
        elsif now.miss[j].state != MISS_FREE then
          st.miss[j].stale := true;
        end;
      end;
    end;

    -- Pick a lookup and read its tag
    st.lookup_valid := false;
    if !port_busy & !now.clearing & !base_write then
      pick_found := false;
      for offset: 1..REQUESTERS do
        pick := (now.last_pick + offset) % REQUESTERS;
        eligible := now.request[pick].state = REQ_READY |
                    ((now.request[pick].state = REQ_PARKED |
                      now.request[pick].state = REQ_ERROR) &
                     now.buffer_free[pick] & !now.engine.active);
        if !pick_found & eligible then
          pick_found := true;
          r := pick;
        end;
      end;
      if pick_found then
        st.last_pick := r;
        st.lookup_valid := true;
        st.lookup_requester := r;
        st.tag_read := now.tag[index_of(now.request[r].node)];
        st.request[r].failed := now.request[r].state = REQ_ERROR;
        st.request[r].state := REQ_LOOKUP;
      end;
    end;

    tidy();
  end;
end;

ruleset version: version_t do
  rule "core reset"
    st.resets_left > 0
  ==>
  begin
    core_reset();
    st.memory_version := version;
    st.resets_left := 0;
    tidy();
  end;
end;

-- Properties

invariant "a valid tag holds its node's current data"
  !st.clearing ->
    forall i: index_t do
      st.tag[i].valid ->
        (index_of(st.tag[i].node) = i &
         forall b: beat_t do
           st.data[i][b].node = st.tag[i].node &
           st.data[i][b].version = st.memory_version
         endforall)
    endforall;

invariant "one read for each index"
  !(st.miss[0].state != MISS_FREE & st.miss[1].state != MISS_FREE &
    index_of(st.miss[0].node) = index_of(st.miss[1].node));

invariant "a waiting request names an outstanding read"
  forall r: requester_t do
    st.request[r].state = REQ_WAIT -> st.miss[st.request[r].read].state != MISS_FREE
  endforall;

ruleset r: requester_t do
  liveness "every lookup is answered"
    st.slice[r].state != SLICE_WAIT;
end;
