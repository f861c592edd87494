-- Release protocol between the egress engine and the slices, one queue

const
  SLICES: 2;
  PORTS: 2;
  POINTERS: 4;
  PORT_RESERVE: 2;
  MAX_CELLS: 3;
  MAX_PENDING: 4;
  PACKETS: 6;
  CHANNEL: 3;

  -- Variants that the checker must reject
  RESERVE_ON_FIRST_CELLS_ONLY: false;
  AVAILABILITY_OVERTAKES_ANSWER: false;
  PORTS_WAIT_FOR_POINTERS: false;

type
  slice_t: 0..SLICES-1;
  port_t: 0..PORTS-1;
  index_t: 0..MAX_CELLS-1;
  cells_t: 0..MAX_CELLS;
  pending_t: 0..MAX_PENDING;
  count_t: -MAX_PENDING..SLICES*POINTERS;
  free_t: 0..POINTERS;

  packet_t: record
    port: port_t;
    linked: cells_t;
    released: cells_t;
    closed: boolean;
  end;

  kind_t: enum { AVAILABLE, ANSWER };

  message_t: record
    kind: kind_t;
    port: port_t;
    index: index_t;
    last: boolean;
    head_present: boolean;
  end;

  slice_state_t: record
    free: free_t;
    queue: array [0..PACKETS-1] of packet_t;
    packets: 0..PACKETS;
    open: array [port_t] of boolean;
    release: boolean;
    channel: array [0..CHANNEL-1] of message_t;
    messages: 0..CHANNEL;
  end;

  egress_state_t: record
    count: count_t;
    pending: pending_t;
    outstanding: boolean;
    target: slice_t;
    in_packet: boolean;
    active: slice_t;
    pointer: slice_t;
    head_present: array [slice_t] of boolean;
    port: port_t;
    next_index: cells_t;
  end;

var
  slices: array [slice_t] of slice_state_t;
  egress: egress_state_t;

-- Slice side

function head_present(s: slice_t): boolean;
begin
  return slices[s].packets > 0 & slices[s].queue[0].linked > slices[s].queue[0].released;
end;

function open_packet(s: slice_t; p: port_t): 0..PACKETS-1;
begin
  for i := 0 to PACKETS-1 do
    if i < slices[s].packets then
      if slices[s].queue[i].port = p & !slices[s].queue[i].closed then
        return i;
      end;
    end;
  end;
  error "port has no open packet";
end;

procedure send(s: slice_t; kind: kind_t);
begin
  assert slices[s].messages < CHANNEL "channel overflow";
  alias m: slices[s].channel[slices[s].messages] do
    undefine m;
    m.kind := kind;
  end;
  slices[s].messages := slices[s].messages + 1;
end;

procedure link(s: slice_t; p: port_t; first: boolean; last: boolean);
var
  before: boolean;
  i: 0..PACKETS-1;
begin
  before := head_present(s);
  assert slices[s].free > 0 "pop from an empty free list";
  slices[s].free := slices[s].free - 1;

  if first then
    assert slices[s].packets < PACKETS "packet list overflow";
    alias n: slices[s].queue[slices[s].packets] do
      n.port := p;
      n.linked := 1;
      n.released := 0;
      n.closed := last;
    end;
    slices[s].packets := slices[s].packets + 1;
  else
    i := open_packet(s, p);
    slices[s].queue[i].linked := slices[s].queue[i].linked + 1;
    slices[s].queue[i].closed := last;
  end;
  slices[s].open[p] := !last;

  -- No release decision reads the cell count, so enqueue messages take no time
  egress.count := egress.count + 1;
  if !before & head_present(s) then
    send(s, AVAILABLE);
  end;
end;

function cells_of(s: slice_t; p: port_t): cells_t;
begin
  return slices[s].queue[open_packet(s, p)].linked;
end;

function admits(s: slice_t; first: boolean): boolean;
begin
  if PORTS_WAIT_FOR_POINTERS | (RESERVE_ON_FIRST_CELLS_ONLY & !first) then
    return slices[s].free > 0;
  end;
  return slices[s].free > PORT_RESERVE;
end;

ruleset s: slice_t; p: port_t; last: boolean do

  rule "first cell"
    !slices[s].open[p] & admits(s, true)
  ==>
  begin
    link(s, p, true, last);
  end;

  rule "later cell"
    slices[s].open[p] & admits(s, false)
    & (last | cells_of(s, p) < MAX_CELLS - 1)
  ==>
  begin
    link(s, p, false, last);
  end;

  -- Truncation marker on a reserved pointer
  rule "marker"
    slices[s].open[p] & !admits(s, false) & last & !PORTS_WAIT_FOR_POINTERS
  ==>
  begin
    link(s, p, false, true);
  end;

end;

ruleset s: slice_t do

  rule "slice releases"
    slices[s].release
  ==>
  var
    index: cells_t;
    last: boolean;
  begin
    if !head_present(s) then
      error "release command for a sub-queue without a head";
    end;

    alias h: slices[s].queue[0] do
      index := h.released;
      h.released := h.released + 1;
      last := h.closed & h.released = h.linked;
      send(s, ANSWER);
      alias m: slices[s].channel[slices[s].messages - 1] do
        m.port := h.port;
        m.index := index;
        m.last := last;
      end;
    end;

    if last then
      for i := 0 to PACKETS-2 do
        if i + 1 < slices[s].packets then
          slices[s].queue[i] := slices[s].queue[i + 1];
        end;
      end;
      undefine slices[s].queue[slices[s].packets - 1];
      slices[s].packets := slices[s].packets - 1;
    end;

    slices[s].free := slices[s].free + 1;
    slices[s].release := false;
    slices[s].channel[slices[s].messages - 1].head_present := head_present(s);
  end;

end;

-- Egress side

procedure receive(s: slice_t; slot: 0..CHANNEL-1);
begin
  alias m: slices[s].channel[slot] do
    switch m.kind
    case AVAILABLE:
      if egress.head_present[s] then
        error "availability for a head that is already present";
      end;
      egress.head_present[s] := true;

    case ANSWER:
      if !egress.outstanding | egress.target != s then
        error "answer without a release command";
      end;
      if egress.in_packet then
        if egress.active != s | egress.port != m.port | egress.next_index != m.index then
          error "packets interleaved in the queue";
        end;
      elsif m.index != 0 then
        error "packet answered from its middle";
      end;

      egress.pending := egress.pending - 1;
      egress.outstanding := false;
      undefine egress.target;
      if m.last then
        egress.in_packet := false;
        egress.pointer := s;
        undefine egress.active;
        undefine egress.port;
        undefine egress.next_index;
      else
        egress.in_packet := true;
        egress.active := s;
        egress.port := m.port;
        egress.next_index := m.index + 1;
      end;
      egress.head_present[s] := m.head_present;
    end;
  end;

  for i := 0 to CHANNEL-2 do
    if i >= slot & i + 1 < slices[s].messages then
      slices[s].channel[i] := slices[s].channel[i + 1];
    end;
  end;
  undefine slices[s].channel[slices[s].messages - 1];
  slices[s].messages := slices[s].messages - 1;
end;

ruleset s: slice_t do

  rule "egress takes a message"
    slices[s].messages > 0
  ==>
  begin
    receive(s, 0);
  end;

  rule "availability overtakes an answer"
    AVAILABILITY_OVERTAKES_ANSWER & slices[s].messages > 1
    & slices[s].channel[0].kind = ANSWER & slices[s].channel[1].kind = AVAILABLE
  ==>
  begin
    receive(s, 1);
  end;

end;

rule "scheduler request"
  egress.pending < MAX_PENDING
==>
begin
  egress.pending := egress.pending + 1;
  egress.count := egress.count - 1;
end;

function candidate_found(): boolean;
begin
  if egress.in_packet then
    return egress.head_present[egress.active];
  end;
  return exists s: slice_t do egress.head_present[s] end;
end;

function candidate(): slice_t;
var
  s: slice_t;
begin
  if egress.in_packet then
    return egress.active;
  end;
  s := egress.pointer;
  for i := 1 to SLICES do
    s := (s + 1) % SLICES;
    if egress.head_present[s] then
      return s;
    end;
  end;
  error "no candidate slice";
end;

rule "egress sends a release"
  egress.pending > 0 & !egress.outstanding & candidate_found()
==>
var
  s: slice_t;
begin
  s := candidate();
  assert !slices[s].release "second release command in flight";
  slices[s].release := true;
  egress.outstanding := true;
  egress.target := s;
end;

startstate
begin
  for s: slice_t do
    undefine slices[s];
    slices[s].free := POINTERS;
    slices[s].packets := 0;
    slices[s].messages := 0;
    slices[s].release := false;
    for p: port_t do
      slices[s].open[p] := false;
    end;
  end;

  undefine egress;
  egress.count := 0;
  egress.pending := 0;
  egress.outstanding := false;
  egress.in_packet := false;
  egress.pointer := 0;
  for s: slice_t do
    egress.head_present[s] := false;
  end;
end;

-- Properties

function held(s: slice_t): 0..POINTERS;
var
  total: 0..POINTERS;
begin
  total := 0;
  for i := 0 to PACKETS-1 do
    if i < slices[s].packets then
      total := total + slices[s].queue[i].linked - slices[s].queue[i].released;
    end;
  end;
  return total;
end;

function quiet(s: slice_t): boolean;
begin
  return slices[s].messages = 0 & !slices[s].release
         & !(egress.outstanding & egress.target = s);
end;

function drained(): boolean;
begin
  return forall s: slice_t do slices[s].packets = 0 & quiet(s) end;
end;

invariant "egress sees the slice's head"
  forall s: slice_t do quiet(s) -> egress.head_present[s] = head_present(s) end;

invariant "every linked cell counted once"
  drained() -> egress.count = -egress.pending & !egress.in_packet;

invariant "pointers conserved"
  forall s: slice_t do
    slices[s].free + held(s) = POINTERS
  end;

liveness "queue drains"
  drained();
