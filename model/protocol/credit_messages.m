-- ===========================================================================
-- credit_messages.m      Message model of the credit flow control
-- ===========================================================================

-- Two tiles and two columns of one port each. VC 0 stands for the minimal
-- VCs and VC 1 for the escape VCs. Each rule is one message taken by its
-- receiver, in any order. A message whose only effect is a delay at its
-- receiver is taken in the step that sends it.

const
  TILES:         2;
  COLUMNS:       2;
  VCS:           2;
  MINIMAL:       0;
  ESCAPE:        1;
  PACKETS:       2;     -- per tile and VC at most
  SCENARIOS:     3;
  MAX_LENGTH:    2;
  LINK_SLOTS:    2;     -- buffer slots and link credits per VC
  CREDIT_INIT:   3;     -- output credits per port and VC
  COLUMN_DEPTH:  4;
  BRANCH_DEPTH:  2;     -- one entry kept for the escape VC
  REQUEST_DEPTH: 2;     -- ungranted requests per VC
  MAX_OFFERS:    3;     -- offers in flight per VC
  CHECK_ROOM:    true;  -- false in the fault run

type
  tile_t:        0..TILES-1;
  column_t:      0..COLUMNS-1;
  vc_t:          0..VCS-1;
  packet_t:      0..PACKETS-1;
  packet_count:  0..PACKETS;
  length_t:      1..MAX_LENGTH;
  index_t:       0..MAX_LENGTH-1;
  flit_count:    0..MAX_LENGTH;
  slot_count:    0..LINK_SLOTS;
  credit_t:      0..CREDIT_INIT;
  place_t:       0..COLUMN_DEPTH-1;
  used_t:        0..COLUMN_DEPTH;
  request_index: 0..REQUEST_DEPTH-1;
  request_count: 0..REQUEST_DEPTH;
  branch_index:  0..BRANCH_DEPTH-1;
  branch_count:  0..BRANCH_DEPTH;
  offer_count:   0..MAX_OFFERS;
  channel_index: 0..VCS*MAX_OFFERS-1;
  channel_count: 0..VCS*MAX_OFFERS;
  remaining_t:   0..PACKETS*MAX_LENGTH*COLUMNS;
  scenario_t:    0..SCENARIOS-1;
  packet_code:   0..6;  -- 0 none, else 3 * (length - 1) + bitmap

  packet_info: record
    length: length_t;
    dest:   array [column_t] of boolean;
  end;

  -- ungranted branch at the tile
  branch: record
    packet: packet_t;
    column: column_t;
  end;

  granted_branch: record
    vc:     vc_t;
    packet: packet_t;
    column: column_t;
    sent:   flit_count;
  end;

  request: record
    column: column_t;
    length: length_t;
  end;

  offer: record
    vc:      vc_t;
    column:  column_t;
    length:  length_t;
    follows: boolean;
  end;

  offer_result: record
    vc:      vc_t;
    granted: boolean;
  end;

  route: record
    column: column_t;
    vc:     vc_t;
    length: length_t;
  end;

  flit: record
    tile:   tile_t;
    vc:     vc_t;
    packet: packet_t;
    index:  index_t;
    column: column_t;   -- where the tile meant it to go
  end;

  place_state: enum { FREE, RESERVED, WRITTEN };

  -- The tag (VC) is written at grant. The tile is kept only for the checks.
  place: record
    state: place_state;
    tile:  tile_t;
    vc:    vc_t;
    data:  flit;
  end;

var
  -- workload
  scenario:        scenario_t;
  packets:         array [tile_t] of array [vc_t] of array [packet_t] of packet_info;
  packet_total:    array [tile_t] of array [vc_t] of packet_count;
  starved:         boolean;

  -- link sender
  sender_credit:   array [tile_t] of array [vc_t] of slot_count;
  send_packet:     array [tile_t] of array [vc_t] of packet_count;

  -- tile
  arrived:         array [tile_t] of array [vc_t] of array [packet_t] of flit_count;
  freed:           array [tile_t] of array [vc_t] of array [packet_t] of flit_count;
  split_packet:    array [tile_t] of array [vc_t] of packet_count;
  pending:         array [tile_t] of array [vc_t] of array [column_t] of boolean;
  ungranted:       array [tile_t] of array [vc_t] of array [request_index] of branch;
  ungranted_count: array [tile_t] of array [vc_t] of request_count;
  granted:         array [tile_t] of array [branch_index] of granted_branch;
  granted_count:   array [tile_t] of branch_count;
  next_tag:        array [tile_t] of array [vc_t] of boolean;

  -- grant stage
  queue:           array [tile_t] of array [vc_t] of array [request_index] of request;
  queue_count:     array [tile_t] of array [vc_t] of request_count;
  expect_tag:      array [tile_t] of array [vc_t] of boolean;
  in_flight:       array [tile_t] of array [vc_t] of offer_count;
  retrying:        array [tile_t] of array [vc_t] of boolean;
  result_channel:  array [tile_t] of array [channel_index] of offer_result;
  result_flight:   array [tile_t] of channel_count;
  route_queue:     array [tile_t] of array [branch_index] of route;
  route_count:     array [tile_t] of branch_count;

  -- column slice
  credit:          array [column_t] of array [vc_t] of credit_t;
  used:            array [column_t] of used_t;
  places:          array [column_t] of array [place_t] of place;
  refused:         array [column_t] of array [tile_t] of array [vc_t] of boolean;

  -- column receiver
  held:            array [column_t] of array [vc_t] of credit_t;
  receiving:       array [column_t] of flit;
  delivered_upto:  array [column_t] of array [tile_t] of array [vc_t] of packet_count;
  remaining:       array [tile_t] of array [vc_t] of remaining_t;

-- ===========================================================================
-- Helpers
-- ===========================================================================

-- Packets of each scenario, by tile, VC and packet. Bitmap 1 is column 0,
-- 2 is column 1 and 3 is both.
function workload(s: scenario_t; t: tile_t; v: vc_t; p: packet_t): packet_code;
begin
  -- contention: every packet to column 0
  if s = 0 then
    if t = 0 then
      if v = MINIMAL then return (p = 0 ? 4 : 4); end;
      return (p = 0 ? 4 : 1);
    end;
    return (p = 0 ? 4 : 0);
  end;

  -- minimal broadcasts from both tiles, more than the credit of a column
  if s = 1 then
    if t = 0 then
      if v = MINIMAL then return (p = 0 ? 6 : 0); end;
      return (p = 0 ? 3 : 0);
    end;
    if v = MINIMAL then return (p = 0 ? 6 : 0); end;
    return (p = 0 ? 1 : 0);
  end;

  -- a short packet ahead of a broadcast, and an escape run to one column
  if t = 0 then
    if v = MINIMAL then return (p = 0 ? 2 : 6); end;
    return (p = 0 ? 5 : 5);
  end;
  if v = MINIMAL then return 0; end;
  return (p = 0 ? 3 : 0);
end;

function packet_limit(t: tile_t; v: vc_t): packet_count;
begin
  return packet_total[t][v];
end;

function occupied_slots(t: tile_t; v: vc_t): 0..PACKETS*MAX_LENGTH;
var n: 0..PACKETS*MAX_LENGTH;
begin
  n := 0;
  for p: packet_t do
    n := n + arrived[t][v][p] - freed[t][v][p];
  end;
  return n;
end;

function escape_entries(t: tile_t): branch_count;
var n: branch_count;
begin
  n := ungranted_count[t][ESCAPE];
  for i: branch_index do
    if i < granted_count[t] then
      if granted[t][i].vc = ESCAPE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

function branch_entries(t: tile_t): 0..VCS*REQUEST_DEPTH+BRANCH_DEPTH;
begin
  return ungranted_count[t][MINIMAL] + ungranted_count[t][ESCAPE] + granted_count[t];
end;

function pending_empty(t: tile_t; v: vc_t): boolean;
begin
  return forall c: column_t do !pending[t][v][c] end;
end;

-- The last branch of a packet frees each slot as it reads it.
function last_branch(t: tile_t; v: vc_t; p: packet_t): boolean;
begin
  if split_packet[t][v] <= p then
    return false;
  end;
  for i: request_index do
    if i < ungranted_count[t][v] then
      if ungranted[t][v][i].packet = p then
        return false;
      end;
    end;
  end;
  for i: branch_index do
    if i > 0 & i < granted_count[t] then
      if granted[t][i].vc = v & granted[t][i].packet = p then
        return false;
      end;
    end;
  end;
  return true;
end;

-- The buffer is kept shifted so that place 0 is the oldest. Written places
-- come first, then the places granted and not yet arrived.
function write_index(c: column_t): used_t;
var n: used_t;
begin
  n := 0;
  for i: place_t do
    if places[c][i].state = WRITTEN then
      n := n + 1;
    end;
  end;
  return n;
end;

-- A packet granted at the column that has not arrived yet. The slice is
-- busy only in the cycles after a grant, before its flits arrive.
function column_waiting(c: column_t): boolean;
begin
  return exists i: place_t do places[c][i].state = RESERVED end;
end;

-- The block writes a column only in the window of its oldest granted
-- packet. The message model takes a tile's flit at the column only when
-- the place at the write index is reserved for that tile, and the cycle
-- model checks the windows.
function in_window(t: tile_t): boolean;
var c: column_t;
    i: used_t;
begin
  if route_count[t] = 0 then
    return true;
  end;
  c := route_queue[t][0].column;
  i := write_index(c);
  if i = COLUMN_DEPTH then
    return true;
  end;
  return places[c][i].state = RESERVED & places[c][i].tile = t;
end;

function candidate(t: tile_t; v: vc_t): boolean;
var f: offer_count;
begin
  f := in_flight[t][v];
  return !retrying[t][v]
         & f < queue_count[t][v]
         & f < MAX_OFFERS
         & (f = 0 | queue[t][v][f].column = queue[t][v][f - 1].column);
end;

function make_offer(t: tile_t; v: vc_t): offer;
var o: offer;
    f: offer_count;
begin
  f := in_flight[t][v];
  o.vc := v;
  o.column := queue[t][v][f].column;
  o.length := queue[t][v][f].length;
  o.follows := f > 0;
  return o;
end;

function eligible(t: tile_t; o: offer): boolean;
var c: column_t;
begin
  c := o.column;
  return credit[c][o.vc] >= o.length
         & (used[c] + o.length <= COLUMN_DEPTH | !CHECK_ROOM)
         & (!o.follows | !refused[c][t][o.vc]);
end;

-- An eligible offer is refused only when it loses arbitration to an
-- eligible offer of another tile for the same column, or when the column
-- may be busy with a packet granted before it.
function competing(t: tile_t; c: column_t): boolean;
begin
  return exists u: tile_t do
    exists w: vc_t do
      u != t & candidate(u, w)
      & queue[u][w][in_flight[u][w]].column = c & eligible(u, make_offer(u, w))
    end
  end;
end;

function vc_done(v: vc_t): boolean;
begin
  return forall t: tile_t do
    send_packet[t][v] = packet_limit(t, v) & remaining[t][v] = 0
  end;
end;

procedure clear_place(c: column_t; i: place_t);
begin
  places[c][i].state := FREE;
  undefine places[c][i].tile;
  undefine places[c][i].vc;
  undefine places[c][i].data;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

-- A starved minimal downstream never returns a credit after reset.
ruleset s: scenario_t; starve: boolean do
startstate "reset"
var code: packet_code;
begin
  scenario := s;
  undefine packets;
  starved := starve;
  for t: tile_t do
    for v: vc_t do
      packet_total[t][v] := 0;
      remaining[t][v] := 0;
      for p: packet_t do
        code := workload(s, t, v, p);
        if code > 0 then
          packet_total[t][v] := p + 1;
          packets[t][v][p].length := (code - 1) / 3 + 1;
          for c: column_t do
            packets[t][v][p].dest[c] := (code - 1) % 3 + 1 = 3 | (code - 1) % 3 = c;
            if packets[t][v][p].dest[c] then
              remaining[t][v] := remaining[t][v] + packets[t][v][p].length;
            end;
          end;
        end;
      end;
      sender_credit[t][v] := LINK_SLOTS;
      send_packet[t][v] := 0;
      split_packet[t][v] := 0;
      undefine pending[t][v];
      undefine ungranted[t][v];
      ungranted_count[t][v] := 0;
      next_tag[t][v] := true;
      undefine queue[t][v];
      queue_count[t][v] := 0;
      expect_tag[t][v] := true;
      in_flight[t][v] := 0;
      retrying[t][v] := false;
      for p: packet_t do
        arrived[t][v][p] := 0;
        freed[t][v][p] := 0;
      end;
    end;
    undefine granted[t];
    granted_count[t] := 0;
    undefine result_channel[t];
    result_flight[t] := 0;
    undefine route_queue[t];
    route_count[t] := 0;
  end;
  for c: column_t do
    for v: vc_t do
      credit[c][v] := CREDIT_INIT;
      held[c][v] := 0;
    end;
    used[c] := 0;
    for i: place_t do
      clear_place(c, i);
    end;
    for t: tile_t do
      for v: vc_t do
        refused[c][t][v] := false;
        delivered_upto[c][t][v] := 0;
      end;
    end;
    undefine receiving[c];
  end;
end;
end;

-- ===========================================================================
-- Link flits and link credits
-- ===========================================================================

ruleset t: tile_t; v: vc_t do
rule "link header"
  send_packet[t][v] < packet_limit(t, v) & sender_credit[t][v] > 0
  & arrived[t][v][send_packet[t][v]] = 0
==>
var p: packet_t;
begin
  p := send_packet[t][v];
  sender_credit[t][v] := sender_credit[t][v] - 1;
  if occupied_slots(t, v) = LINK_SLOTS then
    error "flit arrived with no free slot";
  end;
  arrived[t][v][p] := 1;
  if packets[t][v][p].length = 1 then
    send_packet[t][v] := p + 1;
  end;
end;

rule "link payload"
  send_packet[t][v] < packet_limit(t, v) & sender_credit[t][v] > 0
  & arrived[t][v][send_packet[t][v]] > 0
==>
var p: packet_t;
begin
  p := send_packet[t][v];
  sender_credit[t][v] := sender_credit[t][v] - 1;
  if occupied_slots(t, v) = LINK_SLOTS then
    error "flit arrived with no free slot";
  end;
  arrived[t][v][p] := arrived[t][v][p] + 1;
  if arrived[t][v][p] = packets[t][v][p].length then
    send_packet[t][v] := p + 1;
  end;
end;

end;

-- ===========================================================================
-- Tile split and request
-- ===========================================================================

ruleset t: tile_t; v: vc_t do
rule "request"
  split_packet[t][v] < packet_limit(t, v)
  & arrived[t][v][split_packet[t][v]]
    = packets[t][v][split_packet[t][v]].length
  & ungranted_count[t][v] < REQUEST_DEPTH
  & BRANCH_DEPTH - branch_entries(t) >
      (v = MINIMAL & escape_entries(t) = 0 ? 1 : 0)
==>
var p: packet_t;
    c: column_t;
    n: request_count;
begin
  p := split_packet[t][v];
  if isundefined(pending[t][v][0]) then
    pending[t][v] := packets[t][v][p].dest;
  end;
  c := 0;
  while !pending[t][v][c] do
    c := c + 1;
  end;
  pending[t][v][c] := false;

  n := ungranted_count[t][v];
  ungranted[t][v][n].packet := p;
  ungranted[t][v][n].column := c;
  ungranted_count[t][v] := n + 1;

  -- grant stage takes the request
  if next_tag[t][v] != expect_tag[t][v] then
    error "request tag did not toggle";
  end;
  if queue_count[t][v] = REQUEST_DEPTH then
    error "request queue overflow";
  end;
  next_tag[t][v] := !next_tag[t][v];
  expect_tag[t][v] := !expect_tag[t][v];
  n := queue_count[t][v];
  queue[t][v][n].column := c;
  queue[t][v][n].length := packets[t][v][p].length;
  queue_count[t][v] := n + 1;

  if pending_empty(t, v) then
    undefine pending[t][v];
    split_packet[t][v] := p + 1;
  end;
end;
end;

-- ===========================================================================
-- Offer results
-- ===========================================================================

-- A grant result pops the queue head before the tile takes the grant. The
-- block gets this order from its timing: the head leaves in cycle n + 3 of
-- an offer made in cycle n, and a request that the tile raises after seeing
-- the grant is pushed in cycle n + 4 at the earliest.
ruleset t: tile_t do
rule "result"
  result_flight[t] > 0
==>
var r: offer_result;
    v: vc_t;
    n: branch_count;
begin
  r := result_channel[t][0];
  v := r.vc;
  for i: channel_index do
    if i + 1 < result_flight[t] then
      result_channel[t][i] := result_channel[t][i + 1];
    end;
  end;
  result_flight[t] := result_flight[t] - 1;
  undefine result_channel[t][result_flight[t]];

  if in_flight[t][v] = 0 then
    error "result with no offer in flight";
  end;
  in_flight[t][v] := in_flight[t][v] - 1;
  if r.granted then
    if queue_count[t][v] = 0 then
      error "grant for an empty queue";
    end;
    for i: request_index do
      if i + 1 < queue_count[t][v] then
        queue[t][v][i] := queue[t][v][i + 1];
      end;
    end;
    queue_count[t][v] := queue_count[t][v] - 1;
    undefine queue[t][v][queue_count[t][v]];

    -- tile takes the grant
    if ungranted_count[t][v] = 0 then
      error "grant for a VC with no ungranted request";
    end;
    n := granted_count[t];
    granted[t][n].vc := v;
    granted[t][n].packet := ungranted[t][v][0].packet;
    granted[t][n].column := ungranted[t][v][0].column;
    granted[t][n].sent := 0;
    granted_count[t] := n + 1;
    for i: request_index do
      if i + 1 < ungranted_count[t][v] then
        ungranted[t][v][i] := ungranted[t][v][i + 1];
      end;
    end;
    ungranted_count[t][v] := ungranted_count[t][v] - 1;
    undefine ungranted[t][v][ungranted_count[t][v]];
  else
    retrying[t][v] := true;
  end;
  -- with nothing in flight the next offer does not follow, so the flags
  -- are cleared to keep the state space small
  if in_flight[t][v] = 0 then
    retrying[t][v] := false;
    for c: column_t do
      refused[c][t][v] := false;
    end;
  end;
end;
end;

-- ===========================================================================
-- Offer and slice decision
-- ===========================================================================

-- The slice decides an offer in the step that makes it. Offers of a tile
-- are decided in the order they are made, and their results stay in flight
-- until the grant stage takes them. A refused offer that does not follow
-- leaves the state as it was, so it is not a rule: every cycle of the state
-- graph is then a self-loop, and a state with no rule is a deadlock.
ruleset t: tile_t; v: vc_t; grant: boolean do
rule "offer"
  candidate(t, v)
  & (grant ? eligible(t, make_offer(t, v))
           : in_flight[t][v] > 0
             & (!eligible(t, make_offer(t, v))
                | competing(t, queue[t][v][in_flight[t][v]].column)
                | column_waiting(queue[t][v][in_flight[t][v]].column)))
==>
var o: offer;
    c: column_t;
    i: place_t;
    n: channel_count;
begin
  o := make_offer(t, v);
  c := o.column;
  in_flight[t][v] := in_flight[t][v] + 1;

  n := result_flight[t];
  result_channel[t][n].vc := o.vc;
  result_channel[t][n].granted := grant;
  result_flight[t] := n + 1;

  if !grant then
    refused[c][t][o.vc] := true;
    return;
  end;

  if credit[c][o.vc] < o.length then
    error "credit count below zero";
  end;
  credit[c][o.vc] := credit[c][o.vc] - o.length;
  refused[c][t][o.vc] := false;
  for k: 0..MAX_LENGTH-1 do
    if k < o.length then
      if used[c] + k >= COLUMN_DEPTH then
        error "column buffer overflow";
      end;
      i := used[c] + k;
      places[c][i].state := RESERVED;
      places[c][i].tile := t;
      places[c][i].vc := o.vc;
    end;
  end;
  used[c] := used[c] + o.length;

  n := route_count[t];
  route_queue[t][n].column := c;
  route_queue[t][n].vc := o.vc;
  route_queue[t][n].length := o.length;
  route_count[t] := n + 1;
end;
end;

-- ===========================================================================
-- Branch flit from the tile, steered into the column buffer
-- ===========================================================================

ruleset t: tile_t do
rule "branch flit"
  granted_count[t] > 0 & in_window(t)
==>
var b: granted_branch;
    f: flit;
    r: route;
    c: column_t;
    i: place_t;
begin
  b := granted[t][0];
  f.tile := t;
  f.vc := b.vc;
  f.packet := b.packet;
  f.index := b.sent;
  f.column := b.column;
  if arrived[t][b.vc][b.packet] <= b.sent then
    error "branch flit sent before it arrived";
  end;

  if last_branch(t, b.vc, b.packet) then
    freed[t][b.vc][b.packet] := freed[t][b.vc][b.packet] + 1;
    if sender_credit[t][b.vc] = LINK_SLOTS then
      error "link credit above the slot count";
    end;
    sender_credit[t][b.vc] := sender_credit[t][b.vc] + 1;
  end;
  if b.sent + 1 = packets[t][b.vc][b.packet].length then
    for j: branch_index do
      if j + 1 < granted_count[t] then
        granted[t][j] := granted[t][j + 1];
      end;
    end;
    granted_count[t] := granted_count[t] - 1;
    undefine granted[t][granted_count[t]];
  else
    granted[t][0].sent := b.sent + 1;
  end;

  -- steering by the route queue
  if route_count[t] = 0 then
    error "flit with no route";
  end;
  r := route_queue[t][0];
  if r.column != f.column | r.vc != f.vc
     | r.length != packets[t][f.vc][f.packet].length then
    error "route does not match the branch";
  end;
  c := r.column;
  if write_index(c) = COLUMN_DEPTH then
    error "column buffer overflow";
  end;
  i := write_index(c);
  if places[c][i].state != RESERVED then
    error "flit with no granted place";
  end;
  if places[c][i].vc != f.vc then
    error "flit out of grant order at the column";
  end;
  places[c][i].state := WRITTEN;
  places[c][i].data := f;

  if f.index + 1 = r.length then
    for j: branch_index do
      if j + 1 < route_count[t] then
        route_queue[t][j] := route_queue[t][j + 1];
      end;
    end;
    route_count[t] := route_count[t] - 1;
    undefine route_queue[t][route_count[t]];
  end;
end;
end;

-- ===========================================================================
-- Column output and receiver
-- ===========================================================================

ruleset c: column_t do
rule "column transfer"
  used[c] > 0 & places[c][0].state = WRITTEN
==>
var f: flit;
    v: vc_t;
begin
  f := places[c][0].data;
  v := places[c][0].vc;
  for i: place_t do
    if i + 1 < used[c] then
      places[c][i] := places[c][i + 1];
    end;
  end;
  used[c] := used[c] - 1;
  clear_place(c, used[c]);

  if v != f.vc | f.column != c then
    error "flit on the wrong column or VC";
  end;
  if held[c][v] = CREDIT_INIT then
    error "receiver overflow";
  end;
  if !isundefined(receiving[c].tile) then
    if f.tile != receiving[c].tile | f.vc != receiving[c].vc
       | f.packet != receiving[c].packet | f.index != receiving[c].index + 1 then
      error "packet not contiguous on the column";
    end;
  else
    if f.index != 0 then
      error "payload without a header";
    end;
    if f.packet < delivered_upto[c][f.tile][v] then
      error "branch delivered twice";
    end;
    for q: packet_t do
      if q >= delivered_upto[c][f.tile][v] & q < f.packet then
        if packets[f.tile][v][q].dest[c] then
          error "branches of a VC out of order";
        end;
      end;
    end;
    delivered_upto[c][f.tile][v] := f.packet + 1;
  end;
  held[c][v] := held[c][v] + 1;
  remaining[f.tile][v] := remaining[f.tile][v] - 1;
  if f.index + 1 = packets[f.tile][v][f.packet].length then
    undefine receiving[c];
  else
    receiving[c] := f;
  end;
end;
end;

ruleset c: column_t; v: vc_t do
rule "credit return"
  held[c][v] > 0 & !(starved & v = MINIMAL)
==>
begin
  held[c][v] := held[c][v] - 1;
  if credit[c][v] = CREDIT_INIT then
    error "credit count above CREDIT_INIT";
  end;
  credit[c][v] := credit[c][v] + 1;
end;
end;


-- ===========================================================================
-- Properties
-- ===========================================================================

-- one pass over the places of each column for every check below
function output_credits_conserved(): boolean;
var flits: array [vc_t] of 0..COLUMN_DEPTH;
begin
  for c: column_t do
    for v: vc_t do
      flits[v] := 0;
    end;
    for i: place_t do
      if places[c][i].state != FREE then
        flits[places[c][i].vc] := flits[places[c][i].vc] + 1;
      end;
    end;
    for v: vc_t do
      if credit[c][v] + held[c][v] + flits[v] != CREDIT_INIT then
        return false;
      end;
    end;
  end;
  return true;
end;

-- used counts the places from 0, the written ones ahead of the granted ones
function buffer_in_order(): boolean;
var seen_reserved: boolean;
begin
  for c: column_t do
    seen_reserved := false;
    for i: place_t do
      if (places[c][i].state = FREE) != (i >= used[c]) then
        return false;
      end;
      if places[c][i].state = RESERVED then
        seen_reserved := true;
      elsif places[c][i].state = WRITTEN & seen_reserved then
        return false;
      end;
    end;
  end;
  return true;
end;

invariant "link credits conserved"
  forall t: tile_t do forall v: vc_t do
    sender_credit[t][v] + occupied_slots(t, v) = LINK_SLOTS
  end end;

invariant "output credits conserved"
  output_credits_conserved();

invariant "used counts the buffer in arrival order"
  buffer_in_order();

-- The verifier reports a state with no rule as a deadlock. Every flit has
-- been delivered here, or only the minimal VC waits for credit that its
-- starved downstream keeps.
rule "drained"
  vc_done(ESCAPE) & (starved | vc_done(MINIMAL))
==>
begin
end;
