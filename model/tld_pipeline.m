const
  -- The two units share no state, so a run checks one of them.
  RESTORE: 0;
  TRACKER: 1;
  CLEAR_TIMING: 2;
  UNIT: RESTORE;

  -- address restore
  STREAMS: 2;                 -- stream[0] is the bank, stream[5:1] = 0, so row = entry
  ENTRIES: 2;
  VALUES: 2;                  -- install addresses of the watched entry
  POWER_UP: 0;                -- the macro's content before any install
  OTHER: VALUES + 1;          -- the address of every other entry
  WATCHED_STREAM: 0;
  WATCHED_ENTRY: 0;
  HEADERS: 4;
  FLITS: 4;                   -- flits between port and resolve
  LAST_AGE: 10;

  -- tag tracker
  TAGS: 3;                    -- bank = tag[0], row = tag[7:1]
  IDS: 4;                     -- request identities, a rolling count; IDS is the power-up content
  BEFORE_EVENTS: 0;           -- points in a cycle where the valid bits can take a table clear
  AFTER_RESPONSE: 1;
  AFTER_EVENTS: 2;
  TABLE_CLEAR: BEFORE_EVENTS;

  -- Rules of the other units are cut to a few, because every guard is
  -- evaluated in every state and the full rulesets made the restore run
  -- 60% slower.
  TRACKER_CHOICES: UNIT = TRACKER ? TAGS : 0;
  TIMING_HEADERS: UNIT = CLEAR_TIMING ? 4 : 0;

  -- clear timing, cycles after cycle 0 of the flit or after the framing error
  SEQUENCE_CLEAR_CYCLE: 3;
  FORMAT_CLEAR_CYCLE: 7;
  FRAMING_CLEAR_CYCLE: 6;
  HORIZON: 9;                 -- one more than the latest clear, so a late one still fits

type
  -- ADDRESS RESTORE
  stream_t: 0..STREAMS-1;
  entry_t: 0..ENTRIES-1;
  value_t: 0..OTHER;
  index_t: 0..HEADERS-1;
  age_t: 0..LAST_AGE;
  flit_kind_t: enum { TRANSACTION, OVER_MARKED, DROPPED };
  start_t: enum { NONE, HEADERS_FOLLOW, BROKEN };
  source_t: enum { FORWARD, READ, MISS };

  header_t: record
    install: boolean;
    stream: stream_t;
    entry: entry_t;
    value: value_t;           -- install: its address, forwarded lookup: the install's
    expected_valid: boolean;  -- lookup: reference cache in header order
    expected: value_t;
    cycle: 4..7;              -- bank access, set at decode
    source: source_t;         -- lookup, set at decode, kept until its data is checked
  end;

  flit_t: record
    age: age_t;
    open: boolean;            -- headers not yet chosen
    kind: flit_kind_t;
    count: 0..HEADERS;
    header: array [index_t] of header_t;
  end;

  slot_t: 0..FLITS-1;
  valid_bits_t: array [stream_t] of array [entry_t] of boolean;

  -- TAG TRACKER
  tag_t: 0..TAGS-1;
  tag_choice_t: 0..TAGS;      -- TAGS: no event this cycle
  id_t: 0..IDS;
  bank_t: 0..1;
  row_t: 0..1;

  buffer_t: record
    valid: boolean;
    tag: tag_t;
    id: id_t;
    older: boolean;           -- the request acted before a table clear
  end;

  read_t: record
    valid: boolean;
    hit: boolean;             -- the valid bit was set
    bypass: boolean;
    data: id_t;               -- macro output, or the buffer copy when bypassed
    older: boolean;
    expected_hit: boolean;
    expected: id_t;
  end;

  -- CLEAR TIMING
  port_t: enum { IDLE, FIRST, NEXT };
  flit_type_t: enum { WHOLE, OVER, RESERVED };
  offset_t: 0..HORIZON-1;

var
  -- ADDRESS RESTORE
  memory: array [stream_t] of array [entry_t] of value_t;
  valid: valid_bits_t;
  macro_out: array [stream_t] of value_t;
  sender_value: array [stream_t] of array [entry_t] of value_t;
  reference_valid: array [stream_t] of array [entry_t] of boolean;
  flit: array [slot_t] of flit_t;
  flits: 0..FLITS;
  since_last: 0..4;           -- cycles since the last flit's cycle 0
  last_broken: boolean;

  -- TAG TRACKER
  table_valid: array [tag_t] of boolean;
  table_memory: array [bank_t] of array [row_t] of id_t;
  write_buffer: buffer_t;
  read_stage: read_t;         -- macro output cycle
  data_stage: read_t;         -- read data register
  reference_hit: array [tag_t] of boolean;
  reference_id: array [tag_t] of id_t;
  next_id: 0..IDS-1;
  table_older: array [bank_t] of array [row_t] of boolean;

  -- CLEAR TIMING
  beats: 0..3;                -- beats of the open flit, 0 with no flit open
  tag_event: array [offset_t] of boolean;    -- indexed by cycles from now
  table_clear: array [offset_t] of boolean;

-- ADDRESS RESTORE

-- Entries are treated alike, so only one entry carries addresses and
-- valid bits, and the others are traffic that takes bank cycles and can be
-- forwarded or read by mistake.
function watched(s: stream_t; e: entry_t): boolean;
begin
  return s = WATCHED_STREAM & e = WATCHED_ENTRY;
end;

function choosing(): boolean;
begin
  return flits > 0 & flit[flits - 1].age = 2 & flit[flits - 1].open;
end;

-- Lookups read their valid bit in cycle 3. Installs set theirs and a clear
-- clears all of them at the edge that ends cycle 3, so a later flit sees
-- them and the lookups of this flit do not. Each bank then serves its
-- lookups in header order and then its installs, one a cycle from cycle 4.
procedure decode(var f: flit_t; var next_valid: valid_bits_t);
var
  k: 0..HEADERS;
begin
  for j: index_t do
    if j < f.count & !f.header[j].install & watched(f.header[j].stream, f.header[j].entry) then
      alias h: f.header[j] do
        h.source := MISS;
        if valid[h.stream][h.entry] then
          h.source := READ;
        end;
        for i: index_t do
          if i < j & f.header[i].install & f.header[i].stream = h.stream & f.header[i].entry = h.entry then
            h.source := FORWARD;
            h.value := f.header[i].value;
          end;
        end;

        -- a forward or a miss is known now, a read when its data is registered
        switch h.source
        case FORWARD:
          assert h.expected_valid & h.value = h.expected "forwarded lookup differs from the reference";
        case MISS:
          assert !h.expected_valid "lookup unresolved although the reference holds the entry";
        case READ:
          assert h.expected_valid "lookup resolved although the reference lost the entry";
        end;
        if h.source != READ then
          undefine h.source;
          undefine h.expected_valid;
          undefine h.expected;
          undefine h.value;
        end;
      end;
    end;
  end;

  for j: index_t do
    if j < f.count & f.header[j].install & watched(f.header[j].stream, f.header[j].entry) then
      next_valid[f.header[j].stream][f.header[j].entry] := true;
    end;
  end;
  if f.kind != TRANSACTION then
    for s: stream_t do
      for e: entry_t do
        next_valid[s][e] := false;
      end;
    end;
  end;

  for b: stream_t do
    k := 0;
    for j: index_t do
      if j < f.count & !f.header[j].install & f.header[j].stream = b then
        f.header[j].cycle := 4 + k;
        k := k + 1;
      end;
    end;
    for j: index_t do
      if j < f.count & f.header[j].install & f.header[j].stream = b then
        f.header[j].cycle := 4 + k;
        k := k + 1;
      end;
    end;
  end;
end;

-- From cycle 7 every access of the flit is done by the edge that ends the
-- cycle, so the flit resolves once its read data registers are loaded
-- (a read in cycle k is registered in cycle k + 2).
function resolvable(f: flit_t): boolean;
begin
  if f.age < 3 then
    return false;
  end;
  if f.kind = DROPPED then
    return true;
  end;
  if f.age < 7 then
    return false;
  end;
  for j: index_t do
    if j < f.count & !f.header[j].install then
      if f.header[j].cycle > f.age - 2 then
        return false;
      end;
    end;
  end;
  return true;
end;

-- One call is one edge of core_clk. A flit's age is its cycle number,
-- cycle 0 being the cycle in which its beat 3 is at the port.
procedure restore_clock(start: start_t);
var
  next_valid: valid_bits_t;
  read_row: array [stream_t] of entry_t;
  write_row: array [stream_t] of entry_t;
  write_value: array [stream_t] of value_t;
  rest: array [slot_t] of flit_t;
  kept: 0..FLITS;
begin
  next_valid := valid;
  undefine read_row;
  undefine write_row;
  undefine write_value;

  for i: slot_t do
    if i < flits then
      alias f: flit[i] do
        -- decode registers
        if f.age = 3 then
          decode(f, next_valid);
        end;

        -- read data registers take the macro output of last cycle's read
        for j: index_t do
          if j < f.count & !f.header[j].install & f.age >= 5 then
            if f.header[j].cycle = f.age - 1 then
              alias h: f.header[j] do
                if !isundefined(h.source) then
                  assert macro_out[h.stream] = h.expected "lookup restored a wrong address";
                end;
                undefine h.stream;
                undefine h.entry;
                undefine h.source;
                undefine h.expected_valid;
                undefine h.expected;
              end;
            end;
          end;
        end;

        -- macro ports
        if f.age >= 4 then
          for j: index_t do
            if j < f.count then
              alias h: f.header[j] do
                if h.cycle = f.age then
                  if h.install then
                    assert isundefined(write_row[h.stream]) "two writes to one cache bank in one cycle";
                    write_row[h.stream] := h.entry;
                    write_value[h.stream] := h.value;
                  else
                    assert isundefined(read_row[h.stream]) "two reads of one cache bank in one cycle";
                    read_row[h.stream] := h.entry;
                  end;
                end;
              end;
            end;
          end;
        end;
      end;
    end;
  end;

  -- macros: reads see the old row, and the silicon gives no defined data
  -- when one row is read and written at one edge
  for b: stream_t do
    undefine macro_out[b];
    if !isundefined(read_row[b]) then
      if !isundefined(write_row[b]) then
        assert read_row[b] != write_row[b] "cache macro reads and writes one row in one cycle";
      end;
      macro_out[b] := memory[b][read_row[b]];
    end;
    if !isundefined(write_row[b]) then
      memory[b][write_row[b]] := write_value[b];
    end;
  end;
  valid := next_valid;

  -- resolve register, then the flit leaves
  undefine rest;
  kept := 0;
  for i: slot_t do
    if i < flits then
      if !resolvable(flit[i]) then
        rest[kept] := flit[i];
        kept := kept + 1;
      end;
    end;
  end;
  flit := rest;
  flits := kept;

  -- written installs are no longer needed
  for i: slot_t do
    if i < flits & flit[i].age >= 4 then
      for j: index_t do
        if j < flit[i].count & flit[i].header[j].install & flit[i].header[j].cycle <= flit[i].age then
          undefine flit[i].header[j].stream;
          undefine flit[i].header[j].entry;
          undefine flit[i].header[j].value;
        end;
      end;
    end;
  end;

  for i: slot_t do
    if i < flits then
      assert flit[i].age < LAST_AGE - 1 "flit not resolved by cycle 9";
      flit[i].age := flit[i].age + 1;
    end;
  end;

  if start = NONE then
    if since_last < 4 then
      since_last := since_last + 1;
    end;
  else
    undefine flit[flits];
    flit[flits].age := 0;
    flit[flits].count := 0;
    flit[flits].open := start = HEADERS_FOLLOW;
    if start = BROKEN then
      flit[flits].kind := DROPPED;
      for s: stream_t do
        for e: entry_t do
          reference_valid[s][e] := false;
        end;
      end;
    end;
    flits := flits + 1;
    since_last := 0;
    last_broken := start = BROKEN;
  end;
end;

-- A flit's beat 0 follows the last one's beat 3 at the earliest, or its
-- beat 0 when that flit was cut short by a framing error. A flit cut short
-- is dropped and its clear takes the place its headers would have had. The
-- model keeps at most FLITS flits in flight, which bounds a run of broken
-- flits and loses nothing, since clears in a row act as one.
ruleset start: start_t do
  rule "restore clock"
    UNIT = RESTORE & !choosing()
    & (start = NONE | since_last >= 3 | last_broken)
    & (start = NONE | flits < FLITS)
  ==>
  begin
    restore_clock(start);
  end;
end;

-- Headers are chosen just before they enter the decode registers. The
-- reference cache is updated in header order as they are chosen.
-- The two rows of bank 1 are both unwatched and behave alike, so one of
-- them stands for both.
ruleset install: boolean; s: stream_t; e: entry_t do
  rule "header"
    UNIT = RESTORE & choosing() & flit[flits - 1].count < HEADERS
    & (s != WATCHED_STREAM -> e = WATCHED_ENTRY)
  ==>
  var
    h: header_t;
  begin
    undefine h;
    h.install := install;
    h.stream := s;
    h.entry := e;
    if !watched(s, e) then
      if install then
        h.value := OTHER;
      end;
    elsif install then
      h.value := sender_value[s][e] % VALUES + 1;
      sender_value[s][e] := h.value;
      reference_valid[s][e] := true;
    else
      h.expected_valid := reference_valid[s][e];
      if reference_valid[s][e] then
        h.expected := sender_value[s][e];
      end;
    end;
    alias f: flit[flits - 1] do
      f.header[f.count] := h;
      f.count := f.count + 1;
    end;
  end;
end;

ruleset kind: flit_kind_t do
  rule "flit complete"
    UNIT = RESTORE & choosing()
    & (kind = TRANSACTION -> flit[flits - 1].count > 0)
    & (kind = OVER_MARKED -> flit[flits - 1].count = HEADERS)
    & kind != DROPPED
  ==>
  begin
    flit[flits - 1].kind := kind;
    flit[flits - 1].open := false;
    if kind != TRANSACTION then
      for s: stream_t do
        for e: entry_t do
          reference_valid[s][e] := false;
        end;
      end;
    end;
  end;
end;

-- TAG TRACKER

procedure clear_valid_bits(clearing: boolean; point: 0..2);
begin
  if clearing & TABLE_CLEAR = point then
    for t: tag_t do
      table_valid[t] := false;
    end;
  end;
end;

-- A table clear acts first in its cycle, then a response, then a request.
-- The request's write waits one cycle in the buffer, and a read of the
-- buffered tag takes the buffer copy, captured at the read's edge. The
-- reference and the marks of requests older than a clear follow that order,
-- whatever point TABLE_CLEAR gives the valid bits.
procedure tracker_clock(request: tag_choice_t; response: tag_choice_t; clearing: boolean);
var
  next_read: read_t;
  t: tag_t;
  bank: bank_t;
  row: row_t;
begin
  -- result in the read data register
  if data_stage.valid then
    if data_stage.hit then
      assert !data_stage.older "latency result pairs a response with a request older than a table clear";
    end;
    assert data_stage.hit = data_stage.expected_hit "valid bit differs from the reference";
    if data_stage.hit then
      assert data_stage.data = data_stage.expected "latency result carries another request's stamp";
    end;
  end;
  data_stage := read_stage;

  -- table clear
  if clearing then
    for u: tag_t do
      reference_hit[u] := false;
    end;
    undefine reference_id;
    for b: bank_t do
      for r: row_t do
        table_older[b][r] := true;
      end;
    end;
    if write_buffer.valid then
      write_buffer.older := true;
    end;
  end;
  clear_valid_bits(clearing, BEFORE_EVENTS);

  -- response reads the macro at this edge
  undefine next_read;
  next_read.valid := false;
  if response < TAGS then
    t := response;
    bank := t % 2;
    row := t / 2;
    next_read.valid := true;
    next_read.hit := table_valid[t];
    next_read.expected_hit := reference_hit[t];
    next_read.bypass := write_buffer.valid & write_buffer.tag = t;
    if reference_hit[t] then
      next_read.expected := reference_id[t];
    end;
    if next_read.bypass then
      next_read.data := write_buffer.id;
      next_read.older := write_buffer.older;
    else
      if write_buffer.valid & write_buffer.tag % 2 = bank & write_buffer.tag / 2 = row then
        error "tag macro reads and writes one row in one cycle without the bypass";
      end;
      next_read.data := table_memory[bank][row];
      next_read.older := table_older[bank][row];
    end;
    if !next_read.hit then
      undefine next_read.bypass;
      undefine next_read.data;
      undefine next_read.older;
    end;
    table_valid[t] := false;
    reference_hit[t] := false;
    undefine reference_id[t];
  end;
  clear_valid_bits(clearing, AFTER_RESPONSE);

  -- buffered write goes to the macro
  if write_buffer.valid then
    table_memory[write_buffer.tag % 2][write_buffer.tag / 2] := write_buffer.id;
    table_older[write_buffer.tag % 2][write_buffer.tag / 2] := write_buffer.older;
  end;

  -- request
  undefine write_buffer;
  write_buffer.valid := false;
  if request < TAGS then
    t := request;
    table_valid[t] := true;
    reference_hit[t] := true;
    reference_id[t] := next_id;
    write_buffer.valid := true;
    write_buffer.tag := t;
    write_buffer.id := next_id;
    write_buffer.older := false;
    next_id := (next_id + 1) % IDS;
  end;
  clear_valid_bits(clearing, AFTER_EVENTS);

  if request < TAGS then
    assert table_valid[request] "request lost to a table clear in its own cycle";
  end;

  read_stage := next_read;
end;

-- Header i of a flit acts in cycle 3 + i. Flits four cycles apart with up
-- to four headers fill every cycle, so each direction may bring one event
-- or none in any cycle. The responding direction's cache clears, and with
-- them the table clears, can fall in any cycle too.
ruleset request: 0..TRACKER_CHOICES; response: 0..TRACKER_CHOICES; clearing: boolean do
  rule "tracker clock"
    UNIT = TRACKER
  ==>
  begin
    tracker_clock(request, response, clearing);
  end;
end;

-- CLEAR TIMING

-- A loss is a point in the header order of one direction. Its table clear
-- must act after the tag events of every header ahead of that point and
-- no later than those of every header behind it, a clear acting first in
-- its cycle. Both are checked when the later of the two is scheduled.
procedure schedule_event(offset: offset_t);
begin
  assert !tag_event[offset] "two tag events of one direction in one cycle";
  for j: offset_t do
    if j > offset then
      assert !table_clear[j] "tag event acts before the table clear of a loss ahead of it";
    end;
  end;
  tag_event[offset] := true;
end;

procedure schedule_clear(offset: offset_t);
begin
  for j: offset_t do
    if j >= offset then
      assert !tag_event[j] "table clear acts before the tag event of a header ahead of its loss";
    end;
  end;
  table_clear[offset] := true;
end;

-- One call is one edge of core_clk, with the port input of the cycle that
-- it ends. Sequence errors are allowed on every whole flit, which covers
-- the flits that are not checked.
procedure clear_timing_clock(input: port_t; flit_type: flit_type_t; headers: 0..4; sequence_error: boolean);
begin
  -- framing
  if input = NEXT & beats = 3 then
    beats := 0;
    if sequence_error then
      schedule_clear(SEQUENCE_CLEAR_CYCLE);
    end;
    for i: 0..3 do
      if i < headers then
        schedule_event(3 + i);
      end;
    end;
    if flit_type != WHOLE then
      schedule_clear(FORMAT_CLEAR_CYCLE);
    end;
  else
    if (input = NEXT) = (beats = 0) then
      schedule_clear(FRAMING_CLEAR_CYCLE);
    end;
    switch input
    case IDLE:
      beats := 0;
    case FIRST:
      beats := 1;
    case NEXT:
      if beats > 0 then
        beats := beats + 1;
      end;
    end;
  end;

  -- next cycle
  for j: offset_t do
    if j < HORIZON - 1 then
      tag_event[j] := tag_event[j + 1];
      table_clear[j] := table_clear[j + 1];
    end;
  end;
  tag_event[HORIZON - 1] := false;
  table_clear[HORIZON - 1] := false;
end;

ruleset input: port_t; flit_type: flit_type_t; headers: 0..TIMING_HEADERS; sequence_error: boolean do
  rule "clear timing clock"
    UNIT = CLEAR_TIMING
    & (input = NEXT & beats = 3
       -> (flit_type = OVER -> headers = 4) & (flit_type = RESERVED -> headers = 0))
    & (!(input = NEXT & beats = 3) -> flit_type = WHOLE & headers = 0 & !sequence_error)
  ==>
  begin
    clear_timing_clock(input, flit_type, headers, sequence_error);
  end;
end;

startstate "reset"
begin
  -- address restore
  for s: stream_t do
    for e: entry_t do
      memory[s][e] := OTHER;
      valid[s][e] := false;
      sender_value[s][e] := 0;
      reference_valid[s][e] := false;
    end;
  end;
  memory[WATCHED_STREAM][WATCHED_ENTRY] := POWER_UP;
  undefine macro_out;
  undefine flit;
  flits := 0;
  since_last := 4;
  last_broken := false;

  -- tag tracker
  for t: tag_t do
    table_valid[t] := false;
    reference_hit[t] := false;
  end;
  undefine reference_id;
  for b: bank_t do
    for r: row_t do
      table_memory[b][r] := IDS;
    end;
  end;
  for b: bank_t do
    for r: row_t do
      table_older[b][r] := true;
    end;
  end;
  undefine write_buffer;
  write_buffer.valid := false;
  undefine read_stage;
  read_stage.valid := false;
  undefine data_stage;
  data_stage.valid := false;
  next_id := 0;

  -- clear timing
  beats := 0;
  for j: offset_t do
    tag_event[j] := false;
    table_clear[j] := false;
  end;
end;
