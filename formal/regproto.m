-- SIZES
const
  REQUESTS: 4;
  SEQUENCES: 5;
  CAPACITY: 2;

  -- Variant switches, rewritten by the Makefile for the mutants and sweeps
  REPLAY: true;
  NEXT_ONLY: true;
  DEVICE_RESET: false;

-- TYPES
type
  Request: 0..REQUESTS-1;
  Sequence: 0..SEQUENCES-1;
  Phase: enum { READY, WAITING, DONE };

  -- The request field names the collector request a body came from. The
  -- wire carries only the sequence number, so the field serves the checks.
  Message: record
    sequence: Sequence;
    request: Request;
  end;

  Place: 0..CAPACITY-1;

  -- Messages in flight are unordered, so the model keeps them sorted
  Channel: record
    count: 0..CAPACITY;
    entry: array [Place] of Message;
  end;

-- STATE
var
  phase: Phase;
  current: 0..REQUESTS;
  to_device: Channel;
  to_collector: Channel;

  kept_valid: boolean;
  kept_sequence: Sequence;
  kept_request: Request;
  executed: array [Request] of boolean;

-- NETWORK
function number_of(r: Request): Sequence;
begin
  return r % SEQUENCES;
end;

function before(a: Message; b: Message): boolean;
begin
  return a.sequence < b.sequence | (a.sequence = b.sequence & a.request < b.request);
end;

procedure sort(var channel: Channel);
var m: Message;
begin
  for pass: Place do
    for i: Place do
      if i + 1 < channel.count then
        if before(channel.entry[i + 1], channel.entry[i]) then
          m := channel.entry[i];
          channel.entry[i] := channel.entry[i + 1];
          channel.entry[i + 1] := m;
        end;
      end;
    end;
  end;
end;

-- A message sent into a full channel is lost
procedure post(var channel: Channel; sequence: Sequence; r: Request);
begin
  if channel.count < CAPACITY then
    channel.entry[channel.count].sequence := sequence;
    channel.entry[channel.count].request := r;
    channel.count := channel.count + 1;
    sort(channel);
  end;
end;

function take(var channel: Channel; place: Place): Message;
var m: Message;
begin
  m := channel.entry[place];
  for i: Place do
    if i >= place & i + 1 < channel.count then
      channel.entry[i] := channel.entry[i + 1];
    end;
  end;
  channel.count := channel.count - 1;
  undefine channel.entry[channel.count];
  return m;
end;

-- DEVICE
-- A number counts as new when nothing is kept, or when it follows the kept
-- one. Older numbers can only come from late copies.
function is_new(sequence: Sequence): boolean;
begin
  if !kept_valid then
    return true;
  elsif NEXT_ONLY then
    return sequence = (kept_sequence + 1) % SEQUENCES;
  else
    return sequence != kept_sequence;
  end;
end;

procedure device_receive(m: Message);
begin
  if REPLAY & kept_valid & m.sequence = kept_sequence then
    if m.request != kept_request then
      error "request aliases the kept sequence number";
    end;
    post(to_collector, kept_sequence, kept_request);

  elsif is_new(m.sequence) then
    if executed[m.request] then
      error "write executed twice for one request";
    end;
    executed[m.request] := true;
    kept_valid := true;
    kept_sequence := m.sequence;
    kept_request := m.request;
    post(to_collector, m.sequence, m.request);

  else
    if !executed[m.request] then
      error "new request dropped as a late copy";
    end;
  end;
end;

-- COLLECTOR
procedure collector_receive(m: Message);
begin
  switch phase
  case WAITING:
    if m.sequence = number_of(current) then
      if m.request != current then
        error "accepted response answers another request";
      end;
      current := current + 1;
      phase := (current = REQUESTS ? DONE : READY);
    elsif m.request >= current then
      error "unexpected response while waiting";
    end;

  case READY, DONE:
    if m.request >= current then
      error "unexpected response between requests";
    end;

  else
    error "response in an unknown collector state";
  end;
end;

-- START
startstate "power up"
begin
  phase := READY;
  current := 0;
  to_device.count := 0;
  undefine to_device.entry;
  to_collector.count := 0;
  undefine to_collector.entry;
  kept_valid := false;
  undefine kept_sequence;
  undefine kept_request;
  for r: Request do
    executed[r] := false;
  end;
end;

-- COLLECTOR RULES
rule "collector sends request"
  phase = READY
==>
begin
  post(to_device, number_of(current), current);
  phase := WAITING;
end;

rule "collector times out and sends again"
  phase = WAITING & to_device.count < CAPACITY
==>
begin
  post(to_device, number_of(current), current);
end;

ruleset i: Place do
  rule "collector takes response"
    i < to_collector.count
  ==>
  begin
    collector_receive(take(to_collector, i));
  end;
end;

-- DEVICE RULES
ruleset i: Place do
  rule "device takes request"
    i < to_device.count
  ==>
  begin
    device_receive(take(to_device, i));
  end;
end;

rule "device restarts"
  DEVICE_RESET & kept_valid
==>
begin
  kept_valid := false;
  undefine kept_sequence;
  undefine kept_request;
end;

-- NETWORK RULES
ruleset i: Place do
  rule "request lost"
    i < to_device.count
  ==>
  var m: Message;
  begin
    m := take(to_device, i);
  end;

  rule "request duplicated"
    i < to_device.count & to_device.count < CAPACITY
  ==>
  begin
    post(to_device, to_device.entry[i].sequence, to_device.entry[i].request);
  end;

  rule "response lost"
    i < to_collector.count
  ==>
  var m: Message;
  begin
    m := take(to_collector, i);
  end;

  rule "response duplicated"
    i < to_collector.count & to_collector.count < CAPACITY
  ==>
  begin
    post(to_collector, to_collector.entry[i].sequence, to_collector.entry[i].request);
  end;
end;

rule "finished"
  phase = DONE
==>
begin
end;

-- PROPERTIES
liveness "every request can still complete"
  phase = DONE;

cover "all requests completed"
  phase = DONE;
