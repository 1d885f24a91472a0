-- Slice message model

const
  LINE_COUNT: 2;
  TRACKER_SIZE: 2;
  QUEUE_SIZE: 2;
  DATA_SLOTS: 2;
  ROOT_HEADERS: 2;
  ROOT_LINES: 1;
  REQUEST_BUDGET: 3;
  SNOOP_BUDGET: 2;
  VALUE_COUNT: 3;
  RESET_BUDGET: 0;

  -- Rule variants
  CREDIT_RESERVE: 1;
  RESPONSE_COUNTS: 1;
  RESPONSE_ANY_ORDER: 1;
  ROOT_HOLDS_READ: 1;
  SNOOP_COUNT_EXACT: 1;
  HOST_ANY_ORDER: 1;
  SNOOP_RESEND: 1;
  HOST_DROPS_OLD_SNOOPS: 1;
  HOST_REPLAYS: 1;
  REPLAY_FIRST: 1;
  DROP_STALE_RESPONSES: 0;

  SEQUENCE_LIMIT: REQUEST_BUDGET + SNOOP_BUDGET;
  -- A resent snoop can meet its old copy when the host keeps old snoops
  SNOOP_CHANNEL: 2 * TRACKER_SIZE;
  UPSTREAM_SIZE: QUEUE_SIZE + SNOOP_CHANNEL;

type
  LineId: 0..LINE_COUNT - 1;
  EntryId: 0..TRACKER_SIZE - 1;
  Value: 0..VALUE_COUNT - 1;
  Sequence: 0..SEQUENCE_LIMIT;
  QueueCount: 0..QUEUE_SIZE;
  QueueIndex: 0..QUEUE_SIZE - 1;
  UpstreamCount: 0..UPSTREAM_SIZE;
  UpstreamIndex: 0..UPSTREAM_SIZE - 1;
  SnoopCount: 0..TRACKER_SIZE;
  SnoopIndex: 0..TRACKER_SIZE - 1;
  ChannelCount: 0..SNOOP_CHANNEL;
  ChannelIndex: 0..SNOOP_CHANNEL - 1;
  HeaderCount: 0..ROOT_HEADERS;
  HeaderIndex: 0..ROOT_HEADERS - 1;
  LineCount: 0..ROOT_LINES;
  SlotCount: 0..DATA_SLOTS;

  Kind: enum { READ, WRITE, RESPONSE };

  -- Data of a response is the host's last write-back to the line
  Message: record
    kind: Kind;
    line: LineId;
    data: Value;
    sequence: Sequence;
    entry: EntryId;
    conflict: boolean;
  end;

  Request: record
    kind: Kind;
    line: LineId;
    data: Value;
    sequence: Sequence;
    before_response: array [EntryId] of boolean;
  end;

  Snoop: record
    line: LineId;
    entry: EntryId;
  end;

  CacheState: enum { INVALID, READ_PENDING, CLEAN, DIRTY };
  TrackerState: enum { FREE, SENT, ANSWERED };

  TrackerEntry: record
    state: TrackerState;
    line: LineId;
    data: Value;
    conflict: boolean;
  end;

var
  -- host
  cache: array [LineId] of CacheState;
  host_value: array [LineId] of Value;
  last_written: array [LineId] of Value;
  host_sequence: array [LineId] of Sequence;
  request_budget: array [LineId] of 0..REQUEST_BUDGET;
  host_header_credits: QueueCount;
  host_line_credits: SlotCount;
  replay: array [QueueIndex] of Message;
  replay_count: QueueCount;

  -- host to slice
  upstream: array [UpstreamIndex] of Message;
  upstream_count: UpstreamCount;

  -- slice
  queue: array [QueueIndex] of Request;
  queue_count: QueueCount;
  snoop_valid: boolean;
  snoop_line: LineId;
  snoop_wait: QueueCount;
  tracker: array [EntryId] of TrackerEntry;
  responses: array [SnoopIndex] of EntryId;
  response_count: SnoopCount;
  header_credits: HeaderCount;
  line_credits: LineCount;
  resend: array [EntryId] of boolean;

  -- receive link reset
  link_reset: boolean;
  resets_left: 0..RESET_BUDGET;

  -- slice to host
  snoops: array [ChannelIndex] of Snoop;
  snoop_count: ChannelCount;

  -- slice to root port
  downstream: array [HeaderIndex] of Message;
  downstream_count: HeaderCount;

  -- root port
  memory: array [LineId] of Value;
  directory_held: array [LineId] of boolean;
  snoop_outstanding: array [LineId] of boolean;
  snoop_budget: array [LineId] of 0..SNOOP_BUDGET;
  root_sequence: array [LineId] of Sequence;
  held_reads: array [LineId] of HeaderCount;
  root_headers_used: HeaderCount;
  root_lines_used: LineCount;

-- Count writes holding data slots
function slots_in_use(): SlotCount;
var count: SlotCount;
begin
  count := 0;
  for i: QueueIndex do
    if i < queue_count & queue[i].kind = WRITE then
      count := count + 1;
    end;
  end;
  for i: UpstreamIndex do
    if i < upstream_count & upstream[i].kind = WRITE then
      count := count + 1;
    end;
  end;
  return count;
end;

function headers_in_flight(): QueueCount;
var count: QueueCount;
begin
  count := 0;
  for i: UpstreamIndex do
    if i < upstream_count & upstream[i].kind != RESPONSE then
      count := count + 1;
    end;
  end;
  return count;
end;

procedure send_upstream(message: Message);
begin
  assert upstream_count < UPSTREAM_SIZE "upstream overflow";
  upstream[upstream_count] := message;
  upstream_count := upstream_count + 1;
end;

procedure pop_upstream();
begin
  for i: UpstreamIndex do
    if i + 1 < upstream_count then
      upstream[i] := upstream[i + 1];
    end;
  end;
  upstream_count := upstream_count - 1;
  undefine upstream[upstream_count];
end;

procedure send_request(kind: Kind; line: LineId);
var message: Message;
begin
  undefine message;
  message.kind := kind;
  message.line := line;
  message.sequence := host_sequence[line];
  host_sequence[line] := host_sequence[line] + 1;
  host_header_credits := host_header_credits - 1;
  if kind = WRITE then
    message.data := host_value[line];
    last_written[line] := host_value[line];
    host_line_credits := host_line_credits - 1;
  end;
  send_upstream(message);
end;

procedure send_response(position: ChannelIndex; conflict: boolean);
var message: Message;
begin
  undefine message;
  message.kind := RESPONSE;
  message.line := snoops[position].line;
  message.entry := snoops[position].entry;
  message.data := last_written[message.line];
  message.conflict := conflict;
  send_upstream(message);
  for i: ChannelIndex do
    if i >= position & i + 1 < snoop_count then
      snoops[i] := snoops[i + 1];
    end;
  end;
  snoop_count := snoop_count - 1;
  undefine snoops[snoop_count];
end;

procedure send_downstream(message: Message);
begin
  assert downstream_count < ROOT_HEADERS "header sent without a credit";
  downstream[downstream_count] := message;
  downstream_count := downstream_count + 1;
  header_credits := header_credits - 1;
end;

procedure pop_downstream();
begin
  for i: HeaderIndex do
    if i + 1 < downstream_count then
      downstream[i] := downstream[i + 1];
    end;
  end;
  downstream_count := downstream_count - 1;
  undefine downstream[downstream_count];
end;

-- Give read data to the host
procedure complete_read(line: LineId);
begin
  assert cache[line] = READ_PENDING "read data for a line the host did not request";
  directory_held[line] := true;
  cache[line] := CLEAN;
  host_value[line] := memory[line];
end;

-- Rule 3 hold on the queue head
function head_blocked(): boolean;
begin
  return exists e: EntryId do
    tracker[e].state != FREE
    & tracker[e].line = queue[0].line
    & !(RESPONSE_COUNTS = 1 & tracker[e].state = ANSWERED & queue[0].before_response[e])
  endexists;
end;

-- Rule 3a count of a waiting response
function response_ready(e: EntryId): boolean;
begin
  if RESPONSE_COUNTS = 0 then
    return true;
  end;
  return !exists i: QueueIndex do
    i < queue_count & queue[i].line = tracker[e].line & queue[i].before_response[e]
  endexists;
end;

function request_credit_level(): HeaderCount;
begin
  if CREDIT_RESERVE = 1 then
    return 2;
  end;
  return 1;
end;

-- New requests wait for the reset and the replay
function host_may_request(): boolean;
begin
  return !link_reset & replay_count = 0;
end;

function host_may_answer(): boolean;
begin
  return !link_reset & (replay_count = 0 | REPLAY_FIRST = 0);
end;

function resend_pending(): boolean;
begin
  return exists e: EntryId do resend[e] endexists;
end;

startstate
begin
  for l: LineId do
    cache[l] := INVALID;
    host_value[l] := 0;
    last_written[l] := 0;
    host_sequence[l] := 0;
    request_budget[l] := REQUEST_BUDGET;
    memory[l] := 0;
    directory_held[l] := false;
    snoop_outstanding[l] := false;
    snoop_budget[l] := SNOOP_BUDGET;
    root_sequence[l] := 0;
    held_reads[l] := 0;
  end;
  host_header_credits := 0;
  host_line_credits := 0;
  undefine replay;
  replay_count := 0;
  link_reset := false;
  resets_left := RESET_BUDGET;
  for e: EntryId do
    resend[e] := false;
  end;
  undefine upstream;
  upstream_count := 0;
  undefine queue;
  queue_count := 0;
  snoop_valid := false;
  undefine snoop_line;
  snoop_wait := 0;
  for e: EntryId do
    tracker[e].state := FREE;
    undefine tracker[e].line;
    undefine tracker[e].data;
    undefine tracker[e].conflict;
  end;
  undefine responses;
  response_count := 0;
  header_credits := ROOT_HEADERS;
  line_credits := ROOT_LINES;
  undefine snoops;
  snoop_count := 0;
  undefine downstream;
  downstream_count := 0;
  root_headers_used := 0;
  root_lines_used := 0;
end;

-- Host requests
ruleset l: LineId do
  rule "host reads"
    cache[l] = INVALID & request_budget[l] > 0 & host_header_credits > 0 & host_may_request()
  ==>
  begin
    send_request(READ, l);
    cache[l] := READ_PENDING;
    request_budget[l] := request_budget[l] - 1;
  end;

  rule "host modifies"
    cache[l] = CLEAN
  ==>
  begin
    cache[l] := DIRTY;
    host_value[l] := (host_value[l] + 1) % VALUE_COUNT;
  end;

  rule "host drops a clean line"
    cache[l] = CLEAN
  ==>
  begin
    cache[l] := INVALID;
    undefine host_value[l];
  end;

  rule "host writes back"
    cache[l] = DIRTY & request_budget[l] > 0
    & host_header_credits > 0 & host_line_credits > 0 & host_may_request()
  ==>
  begin
    send_request(WRITE, l);
    cache[l] := INVALID;
    undefine host_value[l];
    request_budget[l] := request_budget[l] - 1;
  end;
end;

-- Host snoop handling
ruleset position: ChannelIndex do
  rule "host writes back for a snoop"
    position < snoop_count & (position = 0 | HOST_ANY_ORDER = 1)
    & cache[snoops[position].line] = DIRTY
    & host_header_credits > 0 & host_line_credits > 0 & host_may_request()
  ==>
  var line: LineId;
  begin
    line := snoops[position].line;
    send_request(WRITE, line);
    cache[line] := INVALID;
    undefine host_value[line];
  end;

  rule "host answers a snoop"
    position < snoop_count & (position = 0 | HOST_ANY_ORDER = 1) & host_may_answer()
    & (cache[snoops[position].line] = INVALID | cache[snoops[position].line] = CLEAN)
  ==>
  var line: LineId;
  begin
    line := snoops[position].line;
    cache[line] := INVALID;
    undefine host_value[line];
    send_response(position, false);
  end;

  -- A host with its own read in flight answers with a conflict, so the root port keeps the line held
  rule "host answers a snoop during its read"
    position < snoop_count & (position = 0 | HOST_ANY_ORDER = 1) & host_may_answer()
    & cache[snoops[position].line] = READ_PENDING
  ==>
  begin
    send_response(position, true);
  end;
end;

-- Host link layer replay, in the order first sent
rule "host replays a lost request"
  !link_reset & replay_count > 0 & host_header_credits > 0
  & (replay[0].kind != WRITE | host_line_credits > 0)
==>
begin
  host_header_credits := host_header_credits - 1;
  if replay[0].kind = WRITE then
    host_line_credits := host_line_credits - 1;
  end;
  send_upstream(replay[0]);
  for i: QueueIndex do
    if i + 1 < replay_count then
      replay[i] := replay[i + 1];
    end;
  end;
  replay_count := replay_count - 1;
  undefine replay[replay_count];
end;

-- Receive link reset, keeping the words already out of the FIFOs
ruleset kept: 0..UPSTREAM_SIZE do
  rule "receive link reset starts"
    resets_left > 0 & !link_reset & kept <= upstream_count
  ==>
  var lost: array [QueueIndex] of Message;
  var lost_count: QueueCount;
  begin
    undefine lost;
    lost_count := 0;
    for i: UpstreamIndex do
      if i >= kept & i < upstream_count & upstream[i].kind != RESPONSE then
        lost[lost_count] := upstream[i];
        lost_count := lost_count + 1;
      end;
    end;
    for i: UpstreamIndex do
      if i >= kept & i < upstream_count then
        undefine upstream[i];
      end;
    end;
    upstream_count := kept;

    -- Replay the lost requests ahead of those still waiting
    if HOST_REPLAYS = 1 then
      assert lost_count + replay_count <= QUEUE_SIZE "replay overflow";
      for i: QueueIndex do
        if i >= lost_count & i < lost_count + replay_count then
          lost[i] := replay[i - lost_count];
        end;
      end;
      replay := lost;
      replay_count := lost_count + replay_count;
    end;

    host_header_credits := 0;
    host_line_credits := 0;
    if HOST_DROPS_OLD_SNOOPS = 1 then
      undefine snoops;
      snoop_count := 0;
    end;
    link_reset := true;
    resets_left := resets_left - 1;
  end;
end;

-- The reset lasts until the words out of the FIFOs are taken
rule "receive link reset ends"
  link_reset & upstream_count = 0
==>
begin
  link_reset := false;
  if SNOOP_RESEND = 1 then
    for e: EntryId do
      resend[e] := tracker[e].state = SENT;
    end;
  end;
end;

-- Upstream credits
rule "slice grants a header credit"
  !link_reset & queue_count + headers_in_flight() + host_header_credits < QUEUE_SIZE
==>
begin
  host_header_credits := host_header_credits + 1;
end;

rule "slice grants a line credit"
  !link_reset & slots_in_use() + host_line_credits < DATA_SLOTS
==>
begin
  host_line_credits := host_line_credits + 1;
end;

-- Slice receive
rule "slice receives a request"
  upstream_count > 0 & upstream[0].kind != RESPONSE
==>
var request: Request;
begin
  assert queue_count < QUEUE_SIZE "request without a free entry";
  request.kind := upstream[0].kind;
  request.line := upstream[0].line;
  request.sequence := upstream[0].sequence;
  if request.kind = WRITE then
    request.data := upstream[0].data;
  else
    undefine request.data;
  end;
  for e: EntryId do
    request.before_response[e] := false;
  end;
  queue[queue_count] := request;
  queue_count := queue_count + 1;
  pop_upstream();
end;

-- The slice takes a response by its entry alone. The line compare is a check of the model, left out
-- where stale responses are dropped.
function response_expected(): boolean;
begin
  return tracker[upstream[0].entry].state = SENT & !resend[upstream[0].entry]
    & (DROP_STALE_RESPONSES = 1 | tracker[upstream[0].entry].line = upstream[0].line);
end;

rule "slice receives a response"
  upstream_count > 0 & upstream[0].kind = RESPONSE & response_expected()
==>
var e: EntryId;
begin
  e := upstream[0].entry;
  tracker[e].state := ANSWERED;
  tracker[e].data := upstream[0].data;
  tracker[e].conflict := upstream[0].conflict;
  for i: QueueIndex do
    if i < queue_count then
      queue[i].before_response[e] := true;
    end;
  end;
  responses[response_count] := e;
  response_count := response_count + 1;
  pop_upstream();
end;

rule "slice receives a response it does not expect"
  upstream_count > 0 & upstream[0].kind = RESPONSE & !response_expected()
  & DROP_STALE_RESPONSES = 0
==>
begin
  error "response for an entry that is not outstanding";
end;

rule "slice drops a stale response"
  upstream_count > 0 & upstream[0].kind = RESPONSE & !response_expected()
  & DROP_STALE_RESPONSES = 1
==>
begin
  pop_upstream();
end;

-- Snoop release and tracker, after every resend
rule "slice releases a snoop"
  snoop_valid & snoop_wait = 0 & exists e: EntryId do tracker[e].state = FREE endexists
  & !link_reset & !resend_pending()
==>
var chosen: EntryId;
begin
  for e: EntryId do
    if tracker[e].state = FREE then
      chosen := e;
    end;
  end;
  tracker[chosen].state := SENT;
  tracker[chosen].line := snoop_line;
  assert snoop_count < SNOOP_CHANNEL "snoop channel overflow";
  snoops[snoop_count].line := snoop_line;
  snoops[snoop_count].entry := chosen;
  snoop_count := snoop_count + 1;
  snoop_valid := false;
  undefine snoop_line;
end;

ruleset e: EntryId do
  rule "slice sends a snoop again"
    !link_reset & resend[e]
  ==>
  begin
    assert snoop_count < SNOOP_CHANNEL "snoop channel overflow";
    snoops[snoop_count].line := tracker[e].line;
    snoops[snoop_count].entry := e;
    snoop_count := snoop_count + 1;
    resend[e] := false;
  end;
end;

-- Request issue
rule "slice issues a request"
  queue_count > 0 & !head_blocked()
  & header_credits >= request_credit_level()
  & (queue[0].kind != WRITE | line_credits > 0)
==>
var message: Message;
begin
  undefine message;
  message.kind := queue[0].kind;
  message.line := queue[0].line;
  message.sequence := queue[0].sequence;
  if queue[0].kind = WRITE then
    message.data := queue[0].data;
    line_credits := line_credits - 1;
  end;
  send_downstream(message);
  for i: QueueIndex do
    if i + 1 < queue_count then
      queue[i] := queue[i + 1];
    end;
  end;
  queue_count := queue_count - 1;
  undefine queue[queue_count];
  if snoop_wait > 0 then
    snoop_wait := snoop_wait - 1;
  end;
end;

-- Response issue
ruleset position: SnoopIndex do
  rule "slice issues a response"
    position < response_count
    & (position = 0 | RESPONSE_ANY_ORDER = 1)
    & tracker[responses[position]].state = ANSWERED
    & response_ready(responses[position])
    & header_credits >= 1
  ==>
  var message: Message;
  var e: EntryId;
  begin
    e := responses[position];
    undefine message;
    message.kind := RESPONSE;
    message.line := tracker[e].line;
    message.data := tracker[e].data;
    message.conflict := tracker[e].conflict;
    message.entry := e;
    send_downstream(message);
    tracker[e].state := FREE;
    undefine tracker[e].line;
    undefine tracker[e].data;
    undefine tracker[e].conflict;
    for i: QueueIndex do
      if i < queue_count then
        queue[i].before_response[e] := false;
      end;
    end;
    for i: SnoopIndex do
      if i >= position & i + 1 < response_count then
        responses[i] := responses[i + 1];
      end;
    end;
    response_count := response_count - 1;
    undefine responses[response_count];
  end;
end;

-- Root port snoops
ruleset l: LineId do
  rule "root port snoops a held line"
    directory_held[l] & !snoop_outstanding[l] & snoop_budget[l] > 0 & !snoop_valid
  ==>
  begin
    snoop_outstanding[l] := true;
    snoop_budget[l] := snoop_budget[l] - 1;
    snoop_valid := true;
    snoop_line := l;
    -- Rule 1 count
    snoop_wait := 0;
    for i: QueueIndex do
      if i < queue_count & queue[i].line = l then
        if SNOOP_COUNT_EXACT = 1 then
          snoop_wait := i + 1;
        else
          snoop_wait := queue_count;
        end;
      end;
    end;
  end;
end;

-- Root port receive
rule "root port receives a read"
  downstream_count > 0 & downstream[0].kind = READ
==>
var line: LineId;
begin
  line := downstream[0].line;
  assert downstream[0].sequence = root_sequence[line] "requests to one line out of order";
  root_sequence[line] := root_sequence[line] + 1;
  if ROOT_HOLDS_READ = 1 & snoop_outstanding[line] then
    held_reads[line] := held_reads[line] + 1;
  else
    complete_read(line);
    root_headers_used := root_headers_used + 1;
  end;
  pop_downstream();
end;

rule "root port receives a write"
  downstream_count > 0 & downstream[0].kind = WRITE & directory_held[downstream[0].line]
==>
var line: LineId;
begin
  line := downstream[0].line;
  assert downstream[0].sequence = root_sequence[line] "requests to one line out of order";
  root_sequence[line] := root_sequence[line] + 1;
  memory[line] := downstream[0].data;
  root_headers_used := root_headers_used + 1;
  root_lines_used := root_lines_used + 1;
  pop_downstream();
end;

rule "root port receives a write for a line it does not see held"
  downstream_count > 0 & downstream[0].kind = WRITE & !directory_held[downstream[0].line]
==>
begin
  error "write-back from a host that gave up the line";
end;

rule "root port receives a response"
  downstream_count > 0 & downstream[0].kind = RESPONSE & snoop_outstanding[downstream[0].line]
==>
var line: LineId;
begin
  line := downstream[0].line;
  assert memory[line] = downstream[0].data "response reached the root port before a write-back";
  snoop_outstanding[line] := false;
  if !downstream[0].conflict then
    directory_held[line] := false;
  end;
  root_headers_used := root_headers_used + 1;
  if held_reads[line] > 0 then
    complete_read(line);
    root_headers_used := root_headers_used + held_reads[line];
    held_reads[line] := 0;
  end;
  pop_downstream();
end;

rule "root port receives a response it does not expect"
  downstream_count > 0 & downstream[0].kind = RESPONSE & !snoop_outstanding[downstream[0].line]
==>
begin
  error "response for a line without a snoop";
end;

-- Root port credits
rule "root port returns a header credit"
  root_headers_used > 0
==>
begin
  root_headers_used := root_headers_used - 1;
  header_credits := header_credits + 1;
end;

rule "root port returns a line credit"
  root_lines_used > 0
==>
begin
  root_lines_used := root_lines_used - 1;
  line_credits := line_credits + 1;
end;

-- Finished runs stay here, so deadlock detection reports only unfinished ones
rule "all traffic drained"
  upstream_count = 0 & queue_count = 0 & !snoop_valid & snoop_count = 0
  & response_count = 0 & downstream_count = 0
  & !link_reset & replay_count = 0 & !resend_pending()
  & forall e: EntryId do tracker[e].state = FREE endforall
  & forall l: LineId do held_reads[l] = 0 & cache[l] != READ_PENDING endforall
==>
begin
end;

-- Ownership
invariant "host holds only lines the root port sees held"
  forall l: LineId do
    (cache[l] = CLEAN | cache[l] = DIRTY) -> directory_held[l]
  endforall;

invariant "every snoop is answered at most once"
  forall e: EntryId do
    tracker[e].state != FREE -> snoop_outstanding[tracker[e].line]
  endforall;
