-- Link pipeline of one slice, cycle by cycle, for one queue

const
  PORTS: 2;
  POINTERS: 4;
  PORT_RESERVE: 2;
  MAX_CELLS: 3;
  QUEUE_DEPTH: 4;
  QUEUE_DELAY: 2;
  HEADS_BUFFER: 2;
  PACKETS: 6;

  -- Variants that the checker must reject
  TAILS_BYPASS: true;
  SEARCH_BEFORE_READ_EDGE: true;
  SEARCH_ARRIVAL_STAGE: true;
  HELD_RELEASE_TAKES_WRITES: true;
  RELEASE_DROPS_BUFFERED_HEAD: true;
  SEARCH_HEADS_BUFFER: true;
  RESERVE_ON_FIRST_CELLS_ONLY: false;
  PORTS_WAIT_FOR_POINTERS: false;

type
  pointer_t: 0..POINTERS-1;
  port_t: 0..PORTS-1;
  index_t: 0..MAX_CELLS-1;
  cells_t: 0..MAX_CELLS;
  free_t: 0..POINTERS;

  entry_t: record
    next_present: boolean;
    next: pointer_t;
    last: boolean;
    port: port_t;
    packet_present: boolean;
    packet_next: pointer_t;
  end;

  kind_t: enum { OWN, NEXT, PACKET };

  write_t: record
    kind: kind_t;
    pointer: pointer_t;
    target: pointer_t;
    entry: entry_t;
    age: 0..QUEUE_DELAY;
  end;

  tail_t: record
    port: port_t;
    last: pointer_t;
    closed: boolean;
  end;

  arrival_t: record
    valid: boolean;
    port: port_t;
    first: boolean;
    last: boolean;
    index: index_t;
    pointer: pointer_t;
    tail: tail_t;
  end;

  buffered_t: record
    ours: boolean;
    pointer: pointer_t;
  end;

  release_t: record
    valid: boolean;
    pointer: pointer_t;
    entry: entry_t;
  end;

  cell_t: record
    live: boolean;
    port: port_t;
    index: index_t;
    last: boolean;
  end;

var
  -- Arrival unit: packet state, free-pointer register, decision register
  open: array [port_t] of boolean;
  cells: array [port_t] of cells_t;
  free_pointers: free_t;
  arrival: arrival_t;

  -- Link unit: decision stage, free list, tables
  decision: arrival_t;
  free: array [pointer_t] of boolean;
  freed: pointer_t;
  freed_valid: boolean;
  link: array [pointer_t] of entry_t;
  queue: array [0..QUEUE_DEPTH-1] of write_t;
  queued: 0..QUEUE_DEPTH;
  heads: pointer_t;
  buffer: array [0..HEADS_BUFFER-1] of buffered_t;
  buffered: 0..HEADS_BUFFER;
  tails: tail_t;
  head_present: boolean;
  empty: boolean;
  previous: array [port_t] of pointer_t;
  successor: array [port_t] of pointer_t;
  successor_present: array [port_t] of boolean;
  waiting: array [port_t] of boolean;

  -- Release pipeline, command flop to egress input flop
  command: boolean;
  release_in: boolean;
  release_head: release_t;
  release_link: release_t;
  answer_valid: boolean;
  answer_head: boolean;
  available: boolean;
  egress_answer: boolean;
  egress_answer_head: boolean;
  egress_available: boolean;

  -- Egress engine's view of this slice
  egress_head: boolean;
  outstanding: boolean;

  -- Scoreboard
  cell: array [pointer_t] of cell_t;
  order: array [0..PACKETS-1] of port_t;
  packets: 0..PACKETS;
  expected: cells_t;
  linked: array [port_t] of cells_t;

-- Link entry updates, oldest first

procedure apply(var e: entry_t; w: write_t);
begin
  switch w.kind
  case OWN:
    e := w.entry;
  case NEXT:
    e.next_present := true;
    e.next := w.target;
  case PACKET:
    e.packet_present := true;
    e.packet_next := w.target;
  end;
end;

function admits(first: boolean; pending: boolean): boolean;
var
  reachable: 0..POINTERS;
begin
  reachable := free_pointers;
  if pending then
    if reachable = 0 then
      return false;
    end;
    reachable := reachable - 1;
  end;
  if PORTS_WAIT_FOR_POINTERS | (RESERVE_ON_FIRST_CELLS_ONLY & !first) then
    return reachable > 0;
  end;
  return reachable > PORT_RESERVE;
end;

function arrival_choice(port: port_t; last: boolean): boolean;
begin
  if !open[port] then
    return admits(true, arrival.valid);
  end;
  if !admits(false, arrival.valid) then
    return last & !PORTS_WAIT_FOR_POINTERS;
  end;
  return last | cells[port] < MAX_CELLS - 1;
end;

function found_free(): boolean;
begin
  return exists p: pointer_t do free[p] end;
end;

function first_free(): pointer_t;
begin
  for p: pointer_t do
    if free[p] then
      return p;
    end;
  end;
  error "pop from an empty free list";
end;

function count_free(): free_t;
var
  total: free_t;
begin
  total := 0;
  for p: pointer_t do
    if free[p] then
      total := total + 1;
    end;
  end;
  return total;
end;

ruleset arrive: boolean; port: port_t; last: boolean; drained: 0..2;
        busy: boolean; push: boolean; issue: boolean do

rule "clock"
  (arrive | (port = 0 & !last))
  & (!arrive | arrival_choice(port, last))
  & drained <= queued & queued - drained + 2 <= QUEUE_DEPTH
  & forall i: 0..QUEUE_DEPTH-1 do (i < queued & i >= drained) -> queue[i].age < QUEUE_DELAY end
  & (!busy | (buffered > 0 & buffered < HEADS_BUFFER))
  & (!push | !decision.valid)
  & (!issue | (egress_head & !outstanding))
==>
var
  stall: boolean;
  present_before: boolean;
  tails_before: tail_t;
  head_write: boolean;
  head_value: pointer_t;
  writes: array [0..1] of write_t;
  written: 0..2;
  tail_write: boolean;
  tail_value: tail_t;
  becomes_head: boolean;
  next_answer: boolean;
  next_answer_head: boolean;
  next_available: boolean;
  next_freed: boolean;
  next_freed_pointer: pointer_t;
  h: pointer_t;
  d: entry_t;
  p: port_t;
  n: pointer_t;
  found: boolean;
  marker: boolean;
begin
  marker := arrive & open[port] & !admits(false, arrival.valid);
  stall := buffered = HEADS_BUFFER;
  cover "release held by a full heads write buffer" stall & release_link.valid;
  present_before := head_present;
  tails_before := tails;
  head_write := false;
  undefine head_value;
  undefine writes;
  written := 0;
  tail_write := false;
  undefine tail_value;
  becomes_head := false;
  next_answer := false;
  undefine next_answer_head;
  next_available := false;
  next_freed := false;
  undefine next_freed_pointer;

  -- Decision stage, release first
  if release_link.valid & !stall then
    h := release_link.pointer;
    d := release_link.entry;

    if !cell[h].live then
      error "released a pointer that holds no cell";
    end;
    if packets = 0 | order[0] != cell[h].port | expected != cell[h].index then
      error "cell answered out of queue order";
    end;
    if d.last != cell[h].last then
      error "link entry lost its last-cell flag";
    end;
    expected := expected + 1;
    if cell[h].last then
      for i := 0 to PACKETS-2 do
        if i + 1 < packets then
          order[i] := order[i + 1];
        end;
      end;
      undefine order[packets - 1];
      packets := packets - 1;
      expected := 0;
    end;
    undefine cell[h];
    cell[h].live := false;
    undefine link[h];

    -- Each outcome is checked against the cells that have passed the
    -- decision stage, so that a lost link shows where it is made.
    if !d.last & d.next_present then
      if !cell[d.next].live | cell[d.next].port != d.port | cell[d.next].index != expected then
        error "release follows a wrong next-cell link";
      end;
      head_write := true;
      head_value := d.next;
    elsif !d.last then
      cover "release meets the arrival of its next cell"
        decision.valid & !decision.first & decision.port = d.port;
      if linked[d.port] != expected then
        error "release misses a linked next cell";
      end;
      head_present := false;
      waiting[d.port] := true;
      undefine heads;
    elsif d.packet_present then
      if packets = 0 | !cell[d.packet_next].live | cell[d.packet_next].index != 0
         | cell[d.packet_next].port != order[0] then
        error "release follows a wrong next-packet link";
      end;
      head_write := true;
      head_value := d.packet_next;
    else
      if packets != 0 then
        error "release misses a linked next packet";
      end;
      head_present := false;
      empty := true;
      undefine heads;
      undefine tails;
    end;

    -- A buffered arrival head write of this sub-queue is older than any
    -- head the release writes now.
    if RELEASE_DROPS_BUFFERED_HEAD then
      for i := 0 to HEADS_BUFFER-1 do
        if i < buffered then
          if buffer[i].ours then
            for j := 0 to HEADS_BUFFER-2 do
              if j >= i & j + 1 < buffered then
                buffer[j] := buffer[j + 1];
              end;
            end;
            undefine buffer[buffered - 1];
            buffered := buffered - 1;
          end;
        end;
      end;
    end;

    next_answer := true;
    next_answer_head := head_present;
    next_freed := true;
    next_freed_pointer := h;
    undefine release_link;
    release_link.valid := false;
  end;

  -- Decision stage, then the arrival
  if decision.valid then
    alias a: decision do
      p := a.port;
      n := a.pointer;
      if !empty & isundefined(a.tail.port) then
        error "arrival decided on a stale tail";
      end;

      if a.first then
        if packets = PACKETS then
          error "scoreboard overflow";
        end;
        order[packets] := p;
        packets := packets + 1;

        if empty then
          becomes_head := true;
        elsif !a.tail.closed then
          if successor_present[a.tail.port] then
            error "packet given a second successor";
          end;
          cover "packet starts behind a packet still arriving" true;
          successor[a.tail.port] := n;
          successor_present[a.tail.port] := true;
        else
          writes[written].kind := PACKET;
          writes[written].pointer := a.tail.last;
          writes[written].target := n;
          written := written + 1;
        end;
        tail_write := true;
        tail_value.port := p;
        tail_value.last := n;
        tail_value.closed := a.last;
      else
        if waiting[p] then
          cover "cell becomes the head after its packet's head left" true;
          becomes_head := true;
          waiting[p] := false;
        else
          writes[written].kind := NEXT;
          writes[written].pointer := previous[p];
          writes[written].target := n;
          written := written + 1;
        end;
        if !empty & a.tail.port = p & !a.tail.closed then
          tail_write := true;
          tail_value.port := p;
          tail_value.last := n;
          tail_value.closed := a.last;
        end;
      end;

      if becomes_head then
        if order[0] != p | expected != a.index then
          error "a cell became the head out of queue order";
        end;
        head_present := true;
        empty := false;
        next_available := true;
      end;
      if a.last then
        linked[p] := 0;
      else
        linked[p] := a.index + 1;
      end;

      writes[written].kind := OWN;
      writes[written].pointer := n;
      writes[written].entry.next_present := false;
      writes[written].entry.last := a.last;
      writes[written].entry.port := p;
      writes[written].entry.packet_present := a.last & successor_present[p];
      if a.last & successor_present[p] then
        writes[written].entry.packet_next := successor[p];
      end;
      written := written + 1;

      if a.last then
        successor_present[p] := false;
        undefine successor[p];
        undefine previous[p];
      else
        previous[p] := n;
      end;
    end;
  end;

  -- A release held by a stall takes the link writes decided meanwhile
  if stall & release_link.valid & HELD_RELEASE_TAKES_WRITES then
    for i := 0 to 1 do
      if i < written then
        if writes[i].pointer = release_link.pointer then
          cover "held release takes a link write" true;
          apply(release_link.entry, writes[i]);
        end;
      end;
    end;
  end;

  -- Release stages
  if !stall then
    if release_head.valid then
      release_link.valid := true;
      release_link.pointer := release_head.pointer;
      release_link.entry := link[release_head.pointer];
      for i := 0 to QUEUE_DEPTH-1 do
        if i < queued & (SEARCH_BEFORE_READ_EDGE | i >= drained) then
          if queue[i].pointer = release_head.pointer then
            cover "link read finds a write still queued" queue[i].kind != OWN & i >= drained;
            cover "link read finds a write leaving the queue at its read edge"
              queue[i].kind != OWN & i < drained;
            apply(release_link.entry, queue[i]);
          end;
        end;
      end;
      if SEARCH_ARRIVAL_STAGE then
        for i := 0 to 1 do
          if i < written then
            if writes[i].pointer = release_head.pointer then
              cover "link read finds a write of the decision stage" true;
              apply(release_link.entry, writes[i]);
            end;
          end;
        end;
      end;
      undefine release_head;
      release_head.valid := false;
    end;

    if release_in then
      if !present_before then
        error "release command for a sub-queue without a head";
      end;
      release_head.valid := true;
      found := false;
      if SEARCH_HEADS_BUFFER then
        for i := 0 to HEADS_BUFFER-1 do
          if i < buffered then
            if buffer[i].ours then
              cover "head read finds the write buffer" true;
              release_head.pointer := buffer[i].pointer;
              found := true;
            end;
          end;
        end;
      end;
      if !found then
        if isundefined(heads) then
          error "head read before its write";
        end;
        release_head.pointer := heads;
      end;
    end;
    release_in := command;
  else
    if release_in & command then
      error "release input buffer overflow";
    end;
    release_in := release_in | command;
  end;
  command := issue;

  -- Heads memory and its write buffer
  if head_write then
    heads := head_value;
  elsif buffered > 0 & !busy then
    if buffer[0].ours then
      heads := buffer[0].pointer;
    end;
    for i := 0 to HEADS_BUFFER-2 do
      if i + 1 < buffered then
        buffer[i] := buffer[i + 1];
      end;
    end;
    undefine buffer[buffered - 1];
    buffered := buffered - 1;
  end;
  if becomes_head | push then
    if buffered = HEADS_BUFFER then
      error "heads write buffer overflow";
    end;
    buffer[buffered].ours := becomes_head;
    if becomes_head then
      buffer[buffered].pointer := decision.pointer;
    end;
    buffered := buffered + 1;
  end;

  -- Link write queue with a variable delay
  for i := 0 to QUEUE_DEPTH-1 do
    if i < drained then
      apply(link[queue[i].pointer], queue[i]);
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i + drained < queued then
      queue[i] := queue[i + drained];
    end;
  end;
  for i := 0 to QUEUE_DEPTH-1 do
    if i >= queued - drained then
      undefine queue[i];
    end;
  end;
  queued := queued - drained;
  for i := 0 to QUEUE_DEPTH-1 do
    if i < queued then
      queue[i].age := queue[i].age + 1;
    end;
  end;
  for i := 0 to 1 do
    if i < written then
      queue[queued] := writes[i];
      queue[queued].age := 0;
      queued := queued + 1;
    end;
  end;

  if tail_write then
    tails := tail_value;
  end;

  -- Pointer pop and decision register
  if arrival.valid then
    if !found_free() then
      error "pop from an empty free list";
    end;
    n := first_free();
    if cell[n].live then
      error "pointer reused while its cell is linked";
    end;
    free[n] := false;
    cell[n].live := true;
    cell[n].port := arrival.port;
    cell[n].index := arrival.index;
    cell[n].last := arrival.last;
    decision := arrival;
    decision.pointer := n;
    if TAILS_BYPASS & tail_write then
      decision.tail := tail_value;
    else
      decision.tail := tails_before;
    end;
  else
    undefine decision;
    decision.valid := false;
  end;

  -- Free list push and the free-pointer register
  if freed_valid then
    free[freed] := true;
  end;
  freed_valid := next_freed;
  if next_freed then
    freed := next_freed_pointer;
  else
    undefine freed;
  end;
  free_pointers := count_free();

  -- Arrival unit decision
  -- Ports that wait for pointers make no markers
  cover "truncation marker" marker | PORTS_WAIT_FOR_POINTERS;
  if arrive then
    undefine arrival;
    arrival.valid := true;
    arrival.port := port;
    arrival.first := !open[port];
    arrival.last := last | marker;
    arrival.index := cells[port];
    if arrival.last then
      cells[port] := 0;
    else
      cells[port] := cells[port] + 1;
    end;
    open[port] := !arrival.last;
  else
    undefine arrival;
    arrival.valid := false;
  end;

  -- Egress engine, answer first, then availability
  if egress_answer then
    if !outstanding then
      error "answer without a release command";
    end;
    outstanding := false;
    egress_head := egress_answer_head;
  end;
  if egress_available then
    if egress_head then
      error "availability for a head that is already present";
    end;
    egress_head := true;
  end;
  if issue then
    outstanding := true;
  end;

  egress_answer := answer_valid;
  if answer_valid then
    egress_answer_head := answer_head;
  else
    undefine egress_answer_head;
  end;
  egress_available := available;
  answer_valid := next_answer;
  if next_answer then
    answer_head := next_answer_head;
  else
    undefine answer_head;
  end;
  available := next_available;
end;

end;

startstate
begin
  for p: port_t do
    open[p] := false;
    cells[p] := 0;
    undefine previous[p];
    undefine successor[p];
    successor_present[p] := false;
    waiting[p] := false;
  end;
  free_pointers := POINTERS;
  undefine arrival;
  arrival.valid := false;
  undefine decision;
  decision.valid := false;
  for i: pointer_t do
    free[i] := true;
    undefine link[i];
    undefine cell[i];
    cell[i].live := false;
  end;
  undefine freed;
  freed_valid := false;
  undefine queue;
  queued := 0;
  undefine heads;
  undefine buffer;
  buffered := 0;
  undefine tails;
  head_present := false;
  empty := true;

  command := false;
  release_in := false;
  undefine release_head;
  release_head.valid := false;
  undefine release_link;
  release_link.valid := false;
  answer_valid := false;
  undefine answer_head;
  available := false;
  egress_answer := false;
  undefine egress_answer_head;
  egress_available := false;
  egress_head := false;
  outstanding := false;

  undefine order;
  packets := 0;
  expected := 0;
  for p: port_t do
    linked[p] := 0;
  end;
end;

-- Properties

function quiet(): boolean;
begin
  return !command & !release_in & !release_head.valid & !release_link.valid
         & !answer_valid & !egress_answer & !available & !egress_available
         & !outstanding & !arrival.valid & !decision.valid;
end;

invariant "egress sees the sub-queue's head"
  quiet() -> egress_head = head_present;

invariant "empty sub-queue holds no cell"
  empty -> (packets = 0 & !head_present);

invariant "pointers return to the free list"
  (quiet() & packets = 0) -> (count_free() = POINTERS | (freed_valid & count_free() = POINTERS - 1));

-- The sub-queue can always move on: it empties, or its head is answered.
-- A cell lost from the list fails one of the checks at the decision stage.
liveness "queue moves"
  answer_valid | packets = 0;
