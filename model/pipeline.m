-- Ordering pipeline model

const
  LINE_COUNT: 2;
  PORT_COUNT: 2;
  DISPATCH_SIZE: 2;
  PORT_SIZE: 2;
  TRACKER_SIZE: 2;
  ROOT_HEADERS: 2;
  ROOT_LINES: 1;
  REQUEST_BUDGET: 3;
  SNOOP_BUDGET: 2;
  CHANGE_BUDGET: 1;

  -- Rule variants
  HASH_ALIAS: 0;
  CREDIT_RESERVE: 1;
  RESPONSE_COUNTS: 1;
  SAME_CYCLE_COUNT: 1;
  SNOOP_RECHECK: 1;
  CROSS_QUEUE_CHECK: 1;
  RESPONSE_ANY_ORDER: 0;
  ROOT_HOLDS_READ: 0;
  RULE3_HASH: 0;
  HOST_WRITES_BACK: 0;

  SNOOP_PORT: 0;
  CACHED_LINE: 0;

type
  LineId: 0..LINE_COUNT - 1;
  PortId: 0..PORT_COUNT - 1;
  EntryId: 0..TRACKER_SIZE - 1;
  RequestId: 0..REQUEST_BUDGET - 1;
  RequestCount: 0..REQUEST_BUDGET;
  DispatchIndex: 0..DISPATCH_SIZE - 1;
  DispatchCount: 0..DISPATCH_SIZE;
  PortIndex: 0..PORT_SIZE - 1;
  PortCount: 0..PORT_SIZE + 1;
  StaleCount: 0..DISPATCH_SIZE + PORT_SIZE + 2;
  ResponseCount: 0..TRACKER_SIZE;
  ResponseIndex: 0..TRACKER_SIZE - 1;
  HeaderCount: 0..ROOT_HEADERS;
  LineCredit: 0..ROOT_LINES;

  -- Ghost fields (sent_before_response, before_snoop) feed only the checks
  Request: record
    id: RequestId;
    line: LineId;
    write: boolean;
    port: PortId;
    before_response: array [EntryId] of boolean;
    sent_before_response: array [EntryId] of boolean;
    before_snoop: boolean;
  end;

  TrackerState: enum { FREE, OUTSTANDING, ANSWERED };

  TrackerEntry: record
    state: TrackerState;
    line: LineId;
    wait: array [PortId] of StaleCount;
  end;

  RequestInput: enum { NO_REQUEST, READ, WRITE };

var
  -- dispatch queue and transport register
  dispatch: array [DispatchIndex] of Request;
  dispatch_count: DispatchCount;
  head_checked: boolean;
  head_wait: array [PortId] of PortCount;
  transport_valid: boolean;
  transport: Request;

  -- port queues
  queue: array [PortId] of array [PortIndex] of Request;
  queue_count: array [PortId] of PortCount;
  stale: array [PortId] of StaleCount;
  header_credits: array [PortId] of HeaderCount;
  line_credits: array [PortId] of LineCredit;

  -- snoop queue of the snooping port, one entry
  snoop_valid: boolean;
  snoop_line: LineId;
  snoop_checked: boolean;
  snoop_recheck: boolean;
  snoop_dispatch_wait: DispatchCount;
  snoop_wait: array [PortId] of PortCount;

  -- tracker and response queue
  tracker: array [EntryId] of TrackerEntry;
  responses: array [ResponseIndex] of EntryId;
  response_count: ResponseCount;

  -- host and decode
  requests_sent: RequestCount;
  snoops_sent: 0..SNOOP_BUDGET;
  changes_made: 0..CHANGE_BUDGET;
  port_map: array [LineId] of PortId;
  host_dirty: boolean;

  -- root ports
  issued: array [RequestId] of boolean;
  root_headers_used: array [PortId] of HeaderCount;
  root_lines_used: array [PortId] of LineCredit;
  root_snoop_outstanding: array [LineId] of boolean;
  root_held_read: array [LineId] of boolean;

function hash(line: LineId): LineId;
begin
  if HASH_ALIAS = 1 then
    return 0;
  end;
  return line;
end;

-- Entries of a port queue, with the transport register counted in
function port_entries(p: PortId): PortCount;
begin
  if transport_valid & transport.port = p then
    return queue_count[p] + 1;
  end;
  return queue_count[p];
end;

function port_tag_match(p: PortId; line: LineId): boolean;
begin
  return (transport_valid & transport.port = p & hash(transport.line) = hash(line))
    | exists i: PortIndex do i < queue_count[p] & hash(queue[p][i].line) = hash(line) endexists;
end;

function dispatch_tag_match(line: LineId): boolean;
begin
  return exists i: DispatchIndex do i < dispatch_count & hash(dispatch[i].line) = hash(line) endexists;
end;

-- Requests decoded to a port and not yet in its queue
function dispatch_entries_for(p: PortId): StaleCount;
var count: StaleCount;
begin
  count := 0;
  for i: DispatchIndex do
    if i < dispatch_count & dispatch[i].port = p then
      count := count + 1;
    end;
  end;
  if transport_valid & transport.port = p then
    count := count + 1;
  end;
  return count;
end;

function dispatch_match_for(p: PortId; line: LineId): boolean;
begin
  return (transport_valid & transport.port = p & hash(transport.line) = hash(line))
    | exists i: DispatchIndex do
        i < dispatch_count & dispatch[i].port = p & hash(dispatch[i].line) = hash(line)
      endexists;
end;

function rule3_match(tracked: LineId; line: LineId): boolean;
begin
  if RULE3_HASH = 1 then
    return hash(tracked) = hash(line);
  end;
  return tracked = line;
end;

-- Rule 3 hold on a port queue head
function head_blocked(p: PortId): boolean;
begin
  return exists e: EntryId do
    tracker[e].state != FREE
    & rule3_match(tracker[e].line, queue[p][0].line)
    & !(RESPONSE_COUNTS = 1 & tracker[e].state = ANSWERED & queue[p][0].before_response[e])
  endexists;
end;

function response_ready(e: EntryId): boolean;
begin
  return tracker[e].state = ANSWERED
    & (RESPONSE_COUNTS = 0 | forall p: PortId do tracker[e].wait[p] = 0 endforall);
end;

-- Order check: no older request to the same line is left in the slice
function older_request_left(request: Request): boolean;
begin
  return (exists i: DispatchIndex do
            i < dispatch_count & dispatch[i].line = request.line & dispatch[i].id < request.id
          endexists)
    | (transport_valid & transport.line = request.line & transport.id < request.id)
    | (exists p: PortId do exists i: PortIndex do
         i < queue_count[p] & queue[p][i].line = request.line & queue[p][i].id < request.id
       endexists endexists);
end;

function write_before_response_left(e: EntryId): boolean;
begin
  return (exists i: DispatchIndex do
            i < dispatch_count & dispatch[i].write & dispatch[i].line = tracker[e].line
            & dispatch[i].sent_before_response[e]
          endexists)
    | (transport_valid & transport.write & transport.line = tracker[e].line
       & transport.sent_before_response[e])
    | (exists p: PortId do exists i: PortIndex do
         i < queue_count[p] & queue[p][i].write & queue[p][i].line = tracker[e].line
         & queue[p][i].sent_before_response[e]
       endexists endexists);
end;

function queued_before_snoop_left(): boolean;
begin
  return (exists i: DispatchIndex do i < dispatch_count & dispatch[i].before_snoop endexists)
    | (transport_valid & transport.before_snoop)
    | (exists p: PortId do exists i: PortIndex do
         i < queue_count[p] & queue[p][i].before_snoop
       endexists endexists);
end;

-- Set a mark on every request in the slice
procedure mark_snoop_line(line: LineId);
begin
  for i: DispatchIndex do
    if i < dispatch_count & dispatch[i].line = line then
      dispatch[i].before_snoop := true;
    end;
  end;
  if transport_valid & transport.line = line then
    transport.before_snoop := true;
  end;
  for p: PortId do
    for i: PortIndex do
      if i < queue_count[p] & queue[p][i].line = line then
        queue[p][i].before_snoop := true;
      end;
    end;
  end;
end;

procedure mark_response(e: EntryId; value: boolean);
begin
  for i: DispatchIndex do
    if i < dispatch_count then
      dispatch[i].before_response[e] := value;
      dispatch[i].sent_before_response[e] := value;
    end;
  end;
  if transport_valid then
    transport.before_response[e] := value;
    transport.sent_before_response[e] := value;
  end;
  for p: PortId do
    for i: PortIndex do
      if i < queue_count[p] then
        queue[p][i].before_response[e] := value;
        queue[p][i].sent_before_response[e] := value;
      end;
    end;
  end;
end;

procedure pop_port(p: PortId);
begin
  for i: PortIndex do
    if i + 1 < queue_count[p] then
      queue[p][i] := queue[p][i + 1];
    end;
  end;
  queue_count[p] := queue_count[p] - 1;
  undefine queue[p][queue_count[p]];
  if stale[p] > 0 then
    stale[p] := stale[p] - 1;
  end;
  if head_wait[p] > 0 then
    head_wait[p] := head_wait[p] - 1;
  end;
  if snoop_wait[p] > 0 then
    snoop_wait[p] := snoop_wait[p] - 1;
  end;
  for e: EntryId do
    if tracker[e].wait[p] > 0 then
      tracker[e].wait[p] := tracker[e].wait[p] - 1;
    end;
  end;
end;

-- Root port receive
procedure root_receive(p: PortId; request: Request);
begin
  assert !issued[request.id] "request issued twice";
  assert !older_request_left(request) "requests to one line issued out of order";
  issued[request.id] := true;
  if request.write then
    root_lines_used[p] := root_lines_used[p] + 1;
  end;
  if ROOT_HOLDS_READ = 1 & p = SNOOP_PORT & !request.write & root_snoop_outstanding[request.line] then
    assert !root_held_read[request.line] "two reads held for one line";
    root_held_read[request.line] := true;
  else
    root_headers_used[p] := root_headers_used[p] + 1;
  end;
end;

procedure root_receive_response(e: EntryId);
var line: LineId;
begin
  line := tracker[e].line;
  assert root_snoop_outstanding[line] "response for a line without a snoop";
  assert !write_before_response_left(e) "response issued before an older write to its line";
  root_snoop_outstanding[line] := false;
  root_headers_used[SNOOP_PORT] := root_headers_used[SNOOP_PORT] + 1;
  if root_held_read[line] then
    root_held_read[line] := false;
    root_headers_used[SNOOP_PORT] := root_headers_used[SNOOP_PORT] + 1;
  end;
end;

function request_credit_level(): HeaderCount;
begin
  if CREDIT_RESERVE = 1 then
    return 2;
  end;
  return 1;
end;

function is_writeback(kind: RequestInput; line: LineId): boolean;
begin
  return HOST_WRITES_BACK = 1 & kind = WRITE & line = CACHED_LINE;
end;

-- Requests the host may send to the cached line: the write-back while dirty, reads otherwise
function host_may_send(kind: RequestInput; line: LineId): boolean;
begin
  return HOST_WRITES_BACK = 0 | kind = NO_REQUEST | line != CACHED_LINE
    | (kind = WRITE) = host_dirty;
end;

-- Keep one request for the write-back while the line is dirty, so the budget never blocks it
function budget_reserve(kind: RequestInput; line: LineId): 0..1;
begin
  if HOST_WRITES_BACK = 1 & host_dirty & !is_writeback(kind, line) then
    return 1;
  end;
  return 0;
end;

-- A dirty line is answered only after its write-back, which may share the response's word
function host_may_answer(e: EntryId; kind: RequestInput; line: LineId): boolean;
begin
  return HOST_WRITES_BACK = 0 | tracker[e].line != CACHED_LINE | !host_dirty
    | is_writeback(kind, line);
end;

startstate
begin
  undefine dispatch;
  dispatch_count := 0;
  head_checked := false;
  transport_valid := false;
  undefine transport;
  undefine queue;
  for p: PortId do
    queue_count[p] := 0;
    stale[p] := 0;
    head_wait[p] := 0;
    snoop_wait[p] := 0;
    header_credits[p] := ROOT_HEADERS;
    line_credits[p] := ROOT_LINES;
    root_headers_used[p] := 0;
    root_lines_used[p] := 0;
  end;
  snoop_valid := false;
  undefine snoop_line;
  snoop_checked := false;
  snoop_recheck := false;
  snoop_dispatch_wait := 0;
  for e: EntryId do
    tracker[e].state := FREE;
    undefine tracker[e].line;
    for p: PortId do
      tracker[e].wait[p] := 0;
    end;
  end;
  undefine responses;
  response_count := 0;
  requests_sent := 0;
  snoops_sent := 0;
  changes_made := 0;
  host_dirty := HOST_WRITES_BACK = 1;
  for l: LineId do
    port_map[l] := l;
    root_snoop_outstanding[l] := false;
    root_held_read[l] := false;
  end;
  for r: RequestId do
    issued[r] := false;
  end;
end;

-- One core clock cycle
ruleset
  request_input: RequestInput;
  request_line: LineId;
  response_input: 0..TRACKER_SIZE;
  snoop_input: 0..LINE_COUNT;
  credit_input: 0..3;
  change_input: boolean
do
  rule "clock"
    (request_input != NO_REQUEST | request_line = 0)
    & (request_input = NO_REQUEST
       | (requests_sent + budget_reserve(request_input, request_line) < REQUEST_BUDGET
          & dispatch_count < DISPATCH_SIZE))
    & host_may_send(request_input, request_line)
    & (response_input = 0
       | (tracker[response_input - 1].state = OUTSTANDING
          & host_may_answer(response_input - 1, request_input, request_line)))
    & (snoop_input = 0
       | (snoops_sent < SNOOP_BUDGET & !snoop_valid
          & !root_snoop_outstanding[snoop_input - 1]))
    & (!change_input | changes_made < CHANGE_BUDGET)
    & forall p: PortId do
        ((credit_input >> p) & 1) = 0 | root_headers_used[p] > 0
      endforall
  ==>
  var issue_response: array [PortId] of boolean;
  var issue_request: array [PortId] of boolean;
  var chosen_position: ResponseIndex;
  var chosen_entry: EntryId;
  var move_transport: boolean;
  var move_head: boolean;
  var incoming: Request;
  var free_entry: EntryId;
  var found: boolean;
  begin
    -- Capture root-port credits
    for p: PortId do
      if ((credit_input >> p) & 1) = 1 then
        root_headers_used[p] := root_headers_used[p] - 1;
        header_credits[p] := header_credits[p] + 1;
        if root_lines_used[p] > 0 then
          root_lines_used[p] := root_lines_used[p] - 1;
          line_credits[p] := line_credits[p] + 1;
        end;
      end;
    end;

    -- Choose the issue of each port
    undefine chosen_position;
    undefine chosen_entry;
    for p: PortId do
      issue_response[p] := false;
      issue_request[p] := false;
      if p = SNOOP_PORT & header_credits[p] >= 1 then
        for position: ResponseIndex do
          if position < response_count & !issue_response[p]
             & (position = 0 | RESPONSE_ANY_ORDER = 1)
             & response_ready(responses[position]) then
            issue_response[p] := true;
            chosen_position := position;
            chosen_entry := responses[position];
          end;
        end;
      end;
      if !issue_response[p] & queue_count[p] > 0 & !head_blocked(p)
         & header_credits[p] >= request_credit_level()
         & (!queue[p][0].write | line_credits[p] > 0) then
        issue_request[p] := true;
      end;
    end;

    -- Issue to the root ports
    for p: PortId do
      if issue_request[p] then
        root_receive(p, queue[p][0]);
      end;
    end;
    for p: PortId do
      if issue_response[p] then
        root_receive_response(chosen_entry);
        header_credits[p] := header_credits[p] - 1;
        tracker[chosen_entry].state := FREE;
        undefine tracker[chosen_entry].line;
        for q: PortId do
          tracker[chosen_entry].wait[q] := 0;
        end;
        mark_response(chosen_entry, false);
        for position: ResponseIndex do
          if position >= chosen_position & position + 1 < response_count then
            responses[position] := responses[position + 1];
          end;
        end;
        response_count := response_count - 1;
        undefine responses[response_count];
      end;
      if issue_request[p] then
        header_credits[p] := header_credits[p] - 1;
        if queue[p][0].write then
          line_credits[p] := line_credits[p] - 1;
        end;
        pop_port(p);
      end;
    end;

    -- Rule 1 check and release of the snoop at the head
    if snoop_valid & !snoop_checked then
      mark_snoop_line(snoop_line);
      snoop_dispatch_wait := 0;
      if dispatch_tag_match(snoop_line) then
        snoop_dispatch_wait := dispatch_count;
        snoop_recheck := SNOOP_RECHECK = 1;
      end;
      for p: PortId do
        snoop_wait[p] := 0;
        if port_tag_match(p, snoop_line) then
          snoop_wait[p] := port_entries(p);
        end;
      end;
      snoop_checked := true;
    elsif snoop_valid & snoop_recheck & snoop_dispatch_wait = 0 then
      for p: PortId do
        if port_tag_match(p, snoop_line) then
          snoop_wait[p] := port_entries(p);
        end;
      end;
      snoop_recheck := false;
    elsif snoop_valid & snoop_dispatch_wait = 0
          & forall p: PortId do snoop_wait[p] = 0 endforall then
      found := false;
      for e: EntryId do
        if tracker[e].state = FREE then
          free_entry := e;
          found := true;
        end;
      end;
      if found then
        assert !queued_before_snoop_left() "snoop released ahead of an earlier request to its line";
        tracker[free_entry].state := OUTSTANDING;
        tracker[free_entry].line := snoop_line;
        snoop_valid := false;
        undefine snoop_line;
        snoop_checked := false;
        for p: PortId do
          snoop_wait[p] := 0;
        end;
        for p: PortId do
          for i: PortIndex do
            if i < queue_count[p] then
              queue[p][i].before_snoop := false;
            end;
          end;
        end;
        for i: DispatchIndex do
          if i < dispatch_count then
            dispatch[i].before_snoop := false;
          end;
        end;
        if transport_valid then
          transport.before_snoop := false;
        end;
      end;
    end;

    -- Move the transport register into its port queue
    move_transport := transport_valid;
    if move_transport then
      assert queue_count[transport.port] < PORT_SIZE "port queue overflow";
      queue[transport.port][queue_count[transport.port]] := transport;
      queue_count[transport.port] := queue_count[transport.port] + 1;
      transport_valid := false;
      undefine transport;
    end;

    -- Rule 4 check at the dispatch head
    move_head := false;
    if dispatch_count > 0 then
      if !head_checked then
        for p: PortId do
          head_wait[p] := 0;
          if CROSS_QUEUE_CHECK = 1 & p != dispatch[0].port & stale[p] > 0
             & port_tag_match(p, dispatch[0].line) then
            head_wait[p] := port_entries(p);
          end;
        end;
        head_checked := true;
      end;
      move_head := (forall p: PortId do head_wait[p] = 0 endforall)
        & queue_count[dispatch[0].port] < PORT_SIZE;
    end;

    -- Leave dispatch into the transport register
    if move_head then
      transport := dispatch[0];
      transport_valid := true;
      for i: DispatchIndex do
        if i + 1 < dispatch_count then
          dispatch[i] := dispatch[i + 1];
        end;
      end;
      dispatch_count := dispatch_count - 1;
      undefine dispatch[dispatch_count];
      head_checked := false;
      if snoop_dispatch_wait > 0 then
        snoop_dispatch_wait := snoop_dispatch_wait - 1;
      end;
    end;

    -- Receive a new request into dispatch
    if request_input != NO_REQUEST then
      undefine incoming;
      incoming.id := requests_sent;
      incoming.line := request_line;
      incoming.write := request_input = WRITE;
      incoming.port := port_map[request_line];
      incoming.before_snoop := false;
      for e: EntryId do
        incoming.before_response[e] := false;
        incoming.sent_before_response[e] := false;
      end;
      dispatch[dispatch_count] := incoming;
      dispatch_count := dispatch_count + 1;
      requests_sent := requests_sent + 1;
      if is_writeback(request_input, request_line) then
        host_dirty := false;
      end;
    end;

    -- Receive a snoop response; a request in the same word is older
    if response_input > 0 then
      chosen_entry := response_input - 1;
      tracker[chosen_entry].state := ANSWERED;
      mark_response(chosen_entry, true);
      -- Hide the same-word request from the count when that variant is checked
      if request_input != NO_REQUEST & SAME_CYCLE_COUNT = 0 then
        dispatch[dispatch_count - 1].before_response[chosen_entry] := false;
        dispatch_count := dispatch_count - 1;
      end;
      for p: PortId do
        tracker[chosen_entry].wait[p] := 0;
        if port_tag_match(p, tracker[chosen_entry].line)
           | dispatch_match_for(p, tracker[chosen_entry].line) then
          tracker[chosen_entry].wait[p] := queue_count[p] + dispatch_entries_for(p);
        end;
      end;
      if request_input != NO_REQUEST & SAME_CYCLE_COUNT = 0 then
        dispatch_count := dispatch_count + 1;
      end;
      responses[response_count] := chosen_entry;
      response_count := response_count + 1;
    end;

    -- Record a decode change
    if change_input then
      for p: PortId do
        stale[p] := queue_count[p] + dispatch_entries_for(p);
      end;
      for l: LineId do
        port_map[l] := 1 - port_map[l];
      end;
      changes_made := changes_made + 1;
    end;

    -- Accept a snoop from the root port
    if snoop_input > 0 then
      snoop_valid := true;
      snoop_line := snoop_input - 1;
      snoop_checked := false;
      root_snoop_outstanding[snoop_input - 1] := true;
      snoops_sent := snoops_sent + 1;
    end;
  end;
end;

-- Drained state
rule "all traffic drained"
  dispatch_count = 0 & !transport_valid & !snoop_valid & response_count = 0
  & forall p: PortId do queue_count[p] = 0 endforall
  & forall e: EntryId do tracker[e].state = FREE endforall
==>
begin
end;

invariant "every request issued once drained"
  (dispatch_count = 0 & !transport_valid
   & forall p: PortId do queue_count[p] = 0 endforall)
  -> forall r: RequestId do r < requests_sent -> issued[r] endforall;

liveness "traffic drains"
  dispatch_count = 0 & !transport_valid & !snoop_valid & response_count = 0
  & forall p: PortId do queue_count[p] = 0 endforall
  & forall e: EntryId do tracker[e].state = FREE endforall;
