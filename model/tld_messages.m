const
  STREAMS: 2;
  ENTRIES: 2;
  VALUES: 2;
  TAGS: 2;
  HEADERS: 2;                 -- headers a flit
  DEPTH: 2;                   -- flits in flight a direction
  SEQUENCE_CLEAR: true;       -- a sequence error clears as a lost flit does
  UNCHECKED_CLEAR: true;      -- the unchecked flit after a reset or framing error clears too
  LOSS_CLEARS_TABLE: true;    -- a lost flit also clears the table its responses read

type
  stream_t: scalarset(STREAMS);
  entry_t: scalarset(ENTRIES);
  value_t: scalarset(VALUES);
  tag_t: scalarset(TAGS);
  generation_t: 0..1;
  kind_t: enum { INSTALL, LOOKUP, RESPONSE };
  direction_t: enum { REQUEST_SIDE, RESPONSE_SIDE };
  sequence_t: enum { IN_SEQUENCE, OUT_OF_SEQUENCE, UNCHECKED };

  header_t: record
    kind: kind_t;
    stream: stream_t;
    entry: entry_t;
    value: value_t;           -- install: its address, lookup: the sender's entry when sent
    tag: tag_t;
    generation: generation_t;
  end;

  index_t: 0..HEADERS-1;
  count_t: 0..HEADERS;
  flit_t: record
    count: count_t;
    header: array [index_t] of header_t;
  end;

  slot_t: 0..DEPTH-1;
  link_t: record
    open: flit_t;             -- being filled by its sender
    count: 0..DEPTH;
    flit: array [slot_t] of flit_t;
    sequence: sequence_t;     -- how the next whole flit passes the sequence check
  end;

  cache_entry_t: record
    valid: boolean;
    value: value_t;
  end;

  request_t: record
    valid: boolean;
    generation: generation_t;
  end;

  tag_state_t: record
    busy: boolean;
    generation: generation_t;
  end;

-- Requests travel on direction A and their responses on direction B. The
-- decoder taps both directions and can lose or see again any flit, while
-- the sender and responder see every flit exactly once.
var
  sender_cache: array [stream_t] of array [entry_t] of value_t;  -- undefined until installed
  sender_tag: array [tag_t] of tag_state_t;
  responder: array [tag_t] of request_t;
  link: array [direction_t] of link_t;
  mirror: array [stream_t] of array [entry_t] of cache_entry_t;
  table: array [tag_t] of request_t;
  link_fault: boolean;        -- some flit was lost or seen twice by the decoder

-- DECODER TABLES

procedure clear_cache();
begin
  for s: stream_t do
    for e: entry_t do
      mirror[s][e].valid := false;
      undefine mirror[s][e].value;
    end;
  end;
end;

procedure clear_table();
begin
  for t: tag_t do
    table[t].valid := false;
    undefine table[t].generation;
  end;
end;

-- A loss clears its own direction's cache and the table that its responses
-- read, which is the other direction's. Only cache A and table A are held.
procedure clear_after_loss(d: direction_t);
begin
  if d = REQUEST_SIDE then
    clear_cache();
  elsif LOSS_CLEARS_TABLE then
    clear_table();
  end;
end;

procedure decode_request(h: header_t);
begin
  switch h.kind
  case INSTALL:
    mirror[h.stream][h.entry].valid := true;
    mirror[h.stream][h.entry].value := h.value;
  case LOOKUP:
    if mirror[h.stream][h.entry].valid then
      assert mirror[h.stream][h.entry].value = h.value "lookup restored a stale address";
    else
      assert link_fault "lookup unresolved with no flit lost";
    end;
  else
    error "response on the request direction";
  end;

  if table[h.tag].valid then
    assert link_fault "duplicate request with no flit lost";
  end;
  table[h.tag].valid := true;
  table[h.tag].generation := h.generation;
end;

procedure decode_response(h: header_t);
begin
  if h.kind != RESPONSE then
    error "request on the response direction";
  end;

  if table[h.tag].valid then
    assert table[h.tag].generation = h.generation "latency result pairs a response with another request";
    table[h.tag].valid := false;
    undefine table[h.tag].generation;
  else
    assert link_fault "stray response with no flit lost";
  end;
end;

-- ENDPOINTS

procedure responder_receive(f: flit_t);
begin
  for i: index_t do
    if i < f.count then
      alias h: f.header[i] do
        if h.kind = RESPONSE then
          error "responder received a response";
        end;
        if responder[h.tag].valid then
          error "request to a tag that is still outstanding";
        end;
        responder[h.tag].valid := true;
        responder[h.tag].generation := h.generation;
      end;
    end;
  end;
end;

procedure sender_receive(f: flit_t);
begin
  for i: index_t do
    if i < f.count then
      alias h: f.header[i] do
        if h.kind != RESPONSE then
          error "sender received a request";
        end;
        if !sender_tag[h.tag].busy | sender_tag[h.tag].generation != h.generation then
          error "response to a tag that is not outstanding";
        end;
        sender_tag[h.tag].busy := false;
      end;
    end;
  end;
end;

-- LINK

-- With both clears in place an unchecked flit acts as one out of sequence,
-- and one value stands for both to keep the state space small.
procedure leave_unchecked(d: direction_t);
begin
  if UNCHECKED_CLEAR & SEQUENCE_CLEAR then
    link[d].sequence := OUT_OF_SEQUENCE;
  else
    link[d].sequence := UNCHECKED;
  end;
end;

procedure add_header(d: direction_t; h: header_t);
begin
  link[d].open.header[link[d].open.count] := h;
  link[d].open.count := link[d].open.count + 1;
end;

procedure send_flit(d: direction_t);
begin
  link[d].flit[link[d].count] := link[d].open;
  link[d].count := link[d].count + 1;
  link[d].open.count := 0;
  undefine link[d].open.header;
end;

procedure pop_flit(d: direction_t);
begin
  for i: slot_t do
    if i + 1 < link[d].count then
      link[d].flit[i] := link[d].flit[i + 1];
    end;
  end;
  link[d].count := link[d].count - 1;
  undefine link[d].flit[link[d].count];
end;

-- The decoder takes the first flit of a direction. A whole flit has its
-- first `kept` headers decoded and loses the rest, so kept = 0 is a reserved
-- flit type and 0 < kept < count an over-marked slot map. A flit broken at
-- the port is a framing error, and the next whole flit is not checked. A flit
-- lost before the port is seen only through the next sequence number. A
-- replayed copy is one that the endpoint discards, so the same flit comes
-- again.
procedure take_flit(d: direction_t; kept: count_t; broken: boolean; replay: boolean);
var
  f: flit_t;
begin
  f := link[d].flit[0];

  if broken then
    clear_after_loss(d);
    leave_unchecked(d);
    link_fault := true;
  else
    switch link[d].sequence
    case OUT_OF_SEQUENCE:
      if SEQUENCE_CLEAR then
        clear_after_loss(d);
      end;
    case UNCHECKED:
      if UNCHECKED_CLEAR then
        clear_after_loss(d);
      end;
    end;
    link[d].sequence := IN_SEQUENCE;

    for i: index_t do
      if i < kept then
        if d = REQUEST_SIDE then
          decode_request(f.header[i]);
        else
          decode_response(f.header[i]);
        end;
      end;
    end;

    if kept < f.count then
      clear_after_loss(d);
      link_fault := true;
    end;
  end;

  if replay then
    if link[d].sequence = IN_SEQUENCE then
      link[d].sequence := OUT_OF_SEQUENCE;
    end;
    link_fault := true;
  else
    if d = REQUEST_SIDE then
      responder_receive(f);
    else
      sender_receive(f);
    end;
    pop_flit(d);
  end;
end;

-- SENDER

ruleset s: stream_t; e: entry_t; v: value_t; t: tag_t do
  rule "sender installs"
    link[REQUEST_SIDE].open.count < HEADERS & !sender_tag[t].busy
    & (isundefined(sender_cache[s][e]) | sender_cache[s][e] != v)
  ==>
  var
    h: header_t;
  begin
    undefine h;
    h.kind := INSTALL;
    h.stream := s;
    h.entry := e;
    h.value := v;
    h.tag := t;
    h.generation := (sender_tag[t].generation + 1) % 2;
    add_header(REQUEST_SIDE, h);
    sender_cache[s][e] := v;
    sender_tag[t].busy := true;
    sender_tag[t].generation := h.generation;
  end;
end;

-- The sender looks up only entries it has installed.
ruleset s: stream_t; e: entry_t; t: tag_t do
  rule "sender looks up"
    link[REQUEST_SIDE].open.count < HEADERS & !sender_tag[t].busy
    & !isundefined(sender_cache[s][e])
  ==>
  var
    h: header_t;
  begin
    undefine h;
    h.kind := LOOKUP;
    h.stream := s;
    h.entry := e;
    h.value := sender_cache[s][e];
    h.tag := t;
    h.generation := (sender_tag[t].generation + 1) % 2;
    add_header(REQUEST_SIDE, h);
    sender_tag[t].busy := true;
    sender_tag[t].generation := h.generation;
  end;
end;

-- RESPONDER

ruleset t: tag_t do
  rule "responder answers"
    link[RESPONSE_SIDE].open.count < HEADERS & responder[t].valid
  ==>
  var
    h: header_t;
  begin
    undefine h;
    h.kind := RESPONSE;
    h.tag := t;
    h.generation := responder[t].generation;
    add_header(RESPONSE_SIDE, h);
    responder[t].valid := false;
    undefine responder[t].generation;
  end;
end;

ruleset d: direction_t do
  rule "flit sent"
    link[d].open.count > 0 & link[d].count < DEPTH
  ==>
  begin
    send_flit(d);
  end;
end;

-- DECODER

ruleset d: direction_t; kept: count_t; replay: boolean do
  rule "decoder takes a whole flit"
    link[d].count > 0 & kept <= link[d].flit[0].count
  ==>
  begin
    take_flit(d, kept, false, replay);
  end;
end;

ruleset d: direction_t; replay: boolean do
  rule "framing error"
    link[d].count > 0
  ==>
  begin
    take_flit(d, 0, true, replay);
  end;
end;

-- A copy of the lost flit that comes again is in sequence, so a replay
-- adds nothing here.
ruleset d: direction_t do
  rule "flit lost before the port"
    link[d].count > 0
  ==>
  begin
    if link[d].sequence = IN_SEQUENCE then
      link[d].sequence := OUT_OF_SEQUENCE;
    end;
    link_fault := true;
    if d = REQUEST_SIDE then
      responder_receive(link[d].flit[0]);
    else
      sender_receive(link[d].flit[0]);
    end;
    pop_flit(d);
  end;
end;

rule "decoder core reset"
  true
==>
begin
  clear_cache();
  clear_table();
  for d: direction_t do
    leave_unchecked(d);
  end;
  link_fault := true;
end;

startstate "idle"
begin
  undefine sender_cache;
  for t: tag_t do
    sender_tag[t].busy := false;
    sender_tag[t].generation := 0;
    responder[t].valid := false;
    undefine responder[t].generation;
  end;
  for d: direction_t do
    link[d].open.count := 0;
    undefine link[d].open.header;
    link[d].count := 0;
    undefine link[d].flit;
    link[d].sequence := IN_SEQUENCE;      -- the decoder starts in step with the link
  end;
  clear_cache();
  clear_table();
  link_fault := false;
end;

-- Every request is answered in the end: no deadlock and no lost tag.
liveness "all requests answered"
  forall t: tag_t do !sender_tag[t].busy end;
