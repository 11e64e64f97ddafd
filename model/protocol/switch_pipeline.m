-- ===========================================================================
-- switch_pipeline.m      Cycle model of the grant stage and column slice
-- ===========================================================================

-- One rule is one cycle of clk. Its ruleset values are what the tiles and
-- the column receivers do in that cycle. Every register is read at its value
-- from the start of the cycle, except where the microarchitecture states a
-- bypass.

const
  TILES:          2;
  COLUMNS:        2;     -- one port each
  VCS:            2;
  MINIMAL:        0;
  ESCAPE:         1;
  MAX_LENGTH:     2;
  CREDIT_INIT:    3;
  COLUMN_DEPTH:   4;
  QUEUE_DEPTH:    3;     -- requests per VC
  MAX_OFFERS:     3;     -- offers in flight per VC
  BRANCH_DEPTH:   4;     -- tile branch queue, one entry kept for the escape VC
  ROUTE_DEPTH:    6;
  HOLD_CYCLES:    4;
  SCRIPT_LENGTH:  3;     -- requests per tile and VC
  SCENARIOS:      3;
  STALL_LIMIT:    12;
  RETRY_FROM_HEAD: true;  -- false in the fault run

type
  tile_t:         0..TILES-1;
  column_t:       0..COLUMNS-1;
  vc_t:           0..VCS-1;
  length_t:       1..MAX_LENGTH;
  index_t:        0..MAX_LENGTH-1;
  credit_t:       0..CREDIT_INIT;
  place_t:        0..COLUMN_DEPTH-1;
  used_t:         0..COLUMN_DEPTH;
  queue_index:    0..QUEUE_DEPTH-1;
  queue_count:    0..QUEUE_DEPTH;
  offer_count:    0..MAX_OFFERS;
  branch_index:   0..BRANCH_DEPTH-1;
  branch_count:   0..BRANCH_DEPTH;
  route_index:    0..ROUTE_DEPTH-1;
  route_count:    0..ROUTE_DEPTH;
  script_index:   0..SCRIPT_LENGTH-1;
  script_count:   0..SCRIPT_LENGTH;
  scenario_t:     0..SCENARIOS-1;
  hold_t:         0..HOLD_CYCLES-1;
  stall_t:        0..STALL_LIMIT;
  request_code:   0..4;  -- 0 none, else 1 + 2 * column + length - 1

  request: record
    column: column_t;
    length: length_t;
    id:     script_index;
  end;

  offer: record
    valid:   boolean;
    vc:      vc_t;
    column:  column_t;
    length:  length_t;
    follows: boolean;
    more:    boolean;
  end;

  decision: record
    valid:   boolean;   -- an offer was decided
    vc:      vc_t;
    granted: boolean;
  end;

  grant_pins: record
    valid: boolean;
    vc:    vc_t;
  end;

  route: record
    column: column_t;
    vc:     vc_t;
    length: length_t;
  end;

  flit: record
    tile:   tile_t;
    vc:     vc_t;
    id:     script_index;
    index:  index_t;
    column: column_t;   -- where the tile meant it to go
    length: length_t;
  end;

  branch_flit: record
    valid: boolean;
    data:  flit;
  end;

  granted_branch: record
    vc:   vc_t;
    id:   script_index;
    sent: index_t;
  end;

  place_state: enum { FREE, RESERVED, WRITTEN };

  place: record
    state: place_state;
    tile:  tile_t;
    vc:    vc_t;
    data:  flit;
  end;

  column_flit: record
    valid: boolean;
    vc:    vc_t;
    data:  flit;
  end;

  credit_pins: record
    valid: boolean;
    vc:    vc_t;
  end;

var
  scenario:        scenario_t;
  starved:         boolean;

  -- tiles
  issued:          array [tile_t] of array [vc_t] of script_count;
  granted_ids:     array [tile_t] of array [vc_t] of script_count;
  request_pins:    array [tile_t] of array [vc_t] of boolean;
  request_tag:     array [tile_t] of array [vc_t] of boolean;
  tile_grant:      array [tile_t] of grant_pins;
  branches:        array [tile_t] of array [branch_index] of granted_branch;
  branch_total:    array [tile_t] of branch_count;
  branch_out:      array [tile_t] of branch_flit;

  -- grant stages
  queue:           array [tile_t] of array [vc_t] of array [queue_index] of request;
  queue_used:      array [tile_t] of array [vc_t] of queue_count;
  expect_tag:      array [tile_t] of array [vc_t] of boolean;
  in_flight:       array [tile_t] of array [vc_t] of offer_count;
  retrying:        array [tile_t] of array [vc_t] of boolean;
  pace:            array [tile_t] of array [vc_t] of 0..MAX_LENGTH-1;
  last_vc:         array [tile_t] of vc_t;
  offers:          array [tile_t] of offer;
  decisions:       array [tile_t] of decision;
  results:         array [tile_t] of decision;
  route_queue:     array [tile_t] of array [route_index] of route;
  route_used:      array [tile_t] of route_count;
  switch_in:       array [tile_t] of branch_flit;

  -- column slices
  credit:          array [column_t] of array [vc_t] of credit_t;
  credit_return:   array [column_t] of credit_pins;
  used:            array [column_t] of used_t;
  places:          array [column_t] of array [place_t] of place;
  write_place:     array [column_t] of array [tile_t] of place_t;
  reserved:        array [column_t] of array [tile_t] of used_t;
  open_tile:       array [column_t] of tile_t;
  hold:            array [column_t] of hold_t;
  last_new:        array [column_t] of tile_t;
  refused:         array [column_t] of array [tile_t] of array [vc_t] of boolean;
  output:          array [column_t] of column_flit;

  -- column receivers
  held:            array [column_t] of array [vc_t] of credit_t;
  receiving:       array [column_t] of flit;
  last_id:         array [column_t] of array [tile_t] of array [vc_t] of script_index;
  delivered:       array [tile_t] of array [vc_t] of array [script_index] of boolean;

  stall:           stall_t;

-- ===========================================================================
-- Scenarios
-- ===========================================================================

-- Requests of each tile and VC in the order the tile raises them.
function script(s: scenario_t; t: tile_t; v: vc_t; i: script_index): request_code;
begin
  -- a run to one column that runs out of credit
  if s = 0 then
    if t = 0 & v = MINIMAL then return (i = 2 ? 3 : 2); end;
    if t = 1 & v = MINIMAL then return (i = 0 ? 2 : 0); end;
    if t = 0 & v = ESCAPE then return (i = 0 ? 3 : 0); end;
    return 0;
  end;

  -- two tiles writing one column in two segments
  if s = 1 then
    if t = 0 & v = MINIMAL then return (i = 0 ? 2 : 0); end;
    if t = 0 & v = ESCAPE then return (i = 0 ? 2 : (i = 1 ? 1 : 0)); end;
    if t = 1 & v = MINIMAL then return 0; end;
    return (i = 0 ? 2 : (i = 1 ? 3 : 0));
  end;

  -- an escape run beside a minimal run on one column
  if t = 0 & v = MINIMAL then return (i < 2 ? 4 : 0); end;
  if t = 0 & v = ESCAPE then return (i = 0 ? 4 : 0); end;
  if t = 1 & v = MINIMAL then return 0; end;
  return (i = 0 ? 3 : 0);
end;

function script_column(t: tile_t; v: vc_t; i: script_index): column_t;
begin
  return (script(scenario, t, v, i) - 1) / 2;
end;

function script_length(t: tile_t; v: vc_t; i: script_index): length_t;
begin
  return (script(scenario, t, v, i) - 1) % 2 + 1;
end;

function script_done(t: tile_t; v: vc_t): boolean;
begin
  if issued[t][v] = SCRIPT_LENGTH then
    return true;
  end;
  return script(scenario, t, v, issued[t][v]) = 0;
end;

-- ===========================================================================
-- Helpers
-- ===========================================================================

function ungranted(t: tile_t; v: vc_t): script_count;
begin
  return issued[t][v] - granted_ids[t][v];
end;

function escape_entries(t: tile_t): 0..SCRIPT_LENGTH+BRANCH_DEPTH;
var n: 0..SCRIPT_LENGTH+BRANCH_DEPTH;
begin
  n := ungranted(t, ESCAPE);
  for i: branch_index do
    if i < branch_total[t] then
      if branches[t][i].vc = ESCAPE then
        n := n + 1;
      end;
    end;
  end;
  return n;
end;

-- The tile raises a request on VC v only with an entry free for it in its
-- branch queue and fewer than QUEUE_DEPTH ungranted requests of v. A grant
-- in its grant register counts as taken.
function may_request(t: tile_t; v: vc_t): boolean;
var entries: 0..2*SCRIPT_LENGTH+BRANCH_DEPTH;
    waiting: script_count;
    escape: 0..SCRIPT_LENGTH+BRANCH_DEPTH;
begin
  if script_done(t, v) then
    return false;
  end;
  waiting := ungranted(t, v);
  if tile_grant[t].valid & tile_grant[t].vc = v then
    waiting := waiting - 1;
  end;
  if waiting >= QUEUE_DEPTH then
    return false;
  end;
  entries := ungranted(t, MINIMAL) + ungranted(t, ESCAPE) + branch_total[t];
  escape := escape_entries(t);
  return BRANCH_DEPTH - entries > (v = MINIMAL & escape = 0 ? 1 : 0);
end;

function next_is_payload(t: tile_t): boolean;
begin
  if branch_total[t] > 0 then
    return branches[t][0].sent > 0;
  end;
  return false;
end;

function is_open(c: column_t; t: tile_t): boolean;
begin
  return !isundefined(open_tile[c]) & open_tile[c] = t;
end;

function closed_waiting(c: column_t): boolean;
begin
  return exists t: tile_t do !is_open(c, t) & reserved[c][t] > 0 end;
end;

function held_open(c: column_t): boolean;
begin
  return !isundefined(open_tile[c]) & hold[c] > 0;
end;

function eligible(c: column_t; t: tile_t): boolean;
var o: offer;
    count: 0..CREDIT_INIT+1;
begin
  o := offers[t];
  if !o.valid | o.column != c then
    return false;
  end;
  count := credit[c][o.vc];
  if credit_return[c].valid & credit_return[c].vc = o.vc then
    count := count + 1;
  end;
  return count >= o.length
         & used[c] + o.length <= COLUMN_DEPTH
         & (is_open(c, t) | (!closed_waiting(c) & !held_open(c)))
         & (!o.follows | !refused[c][t][o.vc]);
end;

function other_tile(t: tile_t): tile_t;
begin
  return (t = 0 ? 1 : 0);
end;

function other_vc(v: vc_t): vc_t;
begin
  return (v = 0 ? 1 : 0);
end;

procedure clear_place(c: column_t; i: place_t);
begin
  places[c][i].state := FREE;
  undefine places[c][i].tile;
  undefine places[c][i].vc;
  undefine places[c][i].data;
end;

function vc_starved(v: vc_t): boolean;
begin
  return starved & v = MINIMAL;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

-- A starved minimal downstream never returns a credit after reset.
ruleset s: scenario_t; starve: boolean do
startstate "reset"
begin
  scenario := s;
  starved := starve;
  for t: tile_t do
    for v: vc_t do
      issued[t][v] := 0;
      granted_ids[t][v] := 0;
      request_pins[t][v] := false;
      request_tag[t][v] := false;
      undefine queue[t][v];
      queue_used[t][v] := 0;
      expect_tag[t][v] := true;
      in_flight[t][v] := 0;
      retrying[t][v] := false;
      pace[t][v] := 0;
      for i: script_index do
        delivered[t][v][i] := false;
      end;
    end;
    tile_grant[t].valid := false;
    undefine tile_grant[t].vc;
    undefine branches[t];
    branch_total[t] := 0;
    branch_out[t].valid := false;
    undefine branch_out[t].data;
    last_vc[t] := ESCAPE;
    offers[t].valid := false;
    undefine offers[t].vc;
    undefine offers[t].column;
    undefine offers[t].length;
    undefine offers[t].follows;
    undefine offers[t].more;
    decisions[t].valid := false;
    undefine decisions[t].vc;
    undefine decisions[t].granted;
    results[t].valid := false;
    undefine results[t].vc;
    undefine results[t].granted;
    undefine route_queue[t];
    route_used[t] := 0;
    switch_in[t].valid := false;
    undefine switch_in[t].data;
  end;
  for c: column_t do
    for v: vc_t do
      credit[c][v] := CREDIT_INIT;
      held[c][v] := 0;
    end;
    credit_return[c].valid := false;
    undefine credit_return[c].vc;
    used[c] := 0;
    for i: place_t do
      clear_place(c, i);
    end;
    undefine write_place[c];
    undefine open_tile[c];
    hold[c] := 0;
    last_new[c] := TILES - 1;
    for t: tile_t do
      reserved[c][t] := 0;
      for v: vc_t do
        refused[c][t][v] := false;
      end;
    end;
    output[c].valid := false;
    undefine output[c].vc;
    undefine output[c].data;
    undefine receiving[c];
    undefine last_id[c];
  end;
  stall := 0;
end;
end;

-- ===========================================================================
-- One clock cycle
-- ===========================================================================

-- push: the VC on which a tile raises a request for the next cycle, 0 for
-- none, else VC + 1. A tile splits one branch a cycle, so it raises at most
-- one request a cycle. bubble: tiles whose next payload flit has not arrived yet. ready:
-- col_ready per column. give: credit return per column, 0 for none, else
-- VC + 1.
ruleset push0: 0..2; push1: 0..2; bubble: 0..3; ready: 0..3;
        give0: 0..2; give1: 0..2 do
rule "cycle"
  -- col_ready is not looked at without a flit, so it is left high
  (ready % 2 = 1 | output[0].valid)
  & (ready / 2 = 1 | output[1].valid)
  -- returns only for flits the receiver holds
  & (give0 = 0 | (held[0][give0 - 1] > 0 & !vc_starved(give0 - 1)))
  & (give1 = 0 | (held[1][give1 - 1] > 0 & !vc_starved(give1 - 1)))
  -- a bubble only before a payload flit
  & (bubble % 2 = 0 | next_is_payload(0))
  & (bubble / 2 = 0 | next_is_payload(1))
  -- push only where the tile may raise a request
  & (push0 = 0 | may_request(0, push0 - 1))
  & (push1 = 0 | may_request(1, push1 - 1))
==>
var
  old_offers:    array [tile_t] of offer;
  old_decisions: array [tile_t] of decision;
  old_results:   array [tile_t] of decision;
  old_grant:     array [tile_t] of grant_pins;
  old_branch:    array [tile_t] of branch_flit;
  old_switch:    array [tile_t] of branch_flit;
  old_return:    array [column_t] of credit_pins;
  old_output:    array [column_t] of column_flit;
  col_ready:     array [column_t] of boolean;
  give:          array [column_t] of 0..2;
  winner:        array [column_t] of 0..TILES;
  new_decisions: array [tile_t] of decision;
  progress:      boolean;
  cooperative:   boolean;
  pending:       boolean;
  o:             offer;
  f:             flit;
  r:             route;
  v:             vc_t;
  c:             column_t;
  i:             place_t;
  t:             tile_t;
  fv:            offer_count;
  cand:          array [vc_t] of boolean;
  chosen:        0..VCS;
  n:             0..ROUTE_DEPTH;
begin
  -- start of cycle values
  for u: tile_t do
    old_offers[u] := offers[u];
    old_decisions[u] := decisions[u];
    old_results[u] := results[u];
    old_grant[u] := tile_grant[u];
    old_branch[u] := branch_out[u];
    old_switch[u] := switch_in[u];
  end;
  for k: column_t do
    old_return[k] := credit_return[k];
    old_output[k] := output[k];
  end;
  col_ready[0] := ready % 2 = 1;
  col_ready[1] := ready / 2 = 1;
  give[0] := give0;
  give[1] := give1;
  progress := false;

  -- ---------------------------------------------------------------------
  -- Column bus transfer and receiver checks
  -- ---------------------------------------------------------------------
  for k: column_t do
    if old_output[k].valid & col_ready[k] then
      f := old_output[k].data;
      v := old_output[k].vc;
      progress := true;
      if f.vc != v | f.column != k then
        error "flit on the wrong column or VC";
      end;
      if held[k][v] = CREDIT_INIT then
        error "receiver overflow";
      end;
      held[k][v] := held[k][v] + 1;
      if !isundefined(receiving[k].tile) then
        if f.tile != receiving[k].tile | f.vc != receiving[k].vc
           | f.id != receiving[k].id | f.index != receiving[k].index + 1 then
          error "packet not contiguous on the column";
        end;
      else
        if f.index != 0 then
          error "payload without a header";
        end;
        if delivered[f.tile][v][f.id] then
          error "branch delivered twice";
        end;
        if !isundefined(last_id[k][f.tile][v]) then
          if f.id <= last_id[k][f.tile][v] then
            error "branches of a VC out of order on the column";
          end;
        end;
        last_id[k][f.tile][v] := f.id;
        delivered[f.tile][v][f.id] := true;
      end;
      if f.index + 1 = f.length then
        undefine receiving[k];
      else
        receiving[k] := f;
      end;
      output[k].valid := false;
      undefine output[k].vc;
      undefine output[k].data;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Slice arbitration on the offer registers
  -- ---------------------------------------------------------------------
  for u: tile_t do
    new_decisions[u].valid := false;
    undefine new_decisions[u].vc;
    undefine new_decisions[u].granted;
  end;
  for k: column_t do
    winner[k] := TILES;
    if !isundefined(open_tile[k]) then
      if eligible(k, open_tile[k]) then
        winner[k] := open_tile[k];
      end;
    end;
    if winner[k] = TILES then
      t := other_tile(last_new[k]);
      if eligible(k, t) then
        winner[k] := t;
      elsif eligible(k, other_tile(t)) then
        winner[k] := other_tile(t);
      end;
    end;
    for u: tile_t do
      if old_offers[u].valid & old_offers[u].column = k then
        new_decisions[u].valid := true;
        new_decisions[u].vc := old_offers[u].vc;
        new_decisions[u].granted := winner[k] = u;
        refused[k][u][old_offers[u].vc] := winner[k] != u;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Steering from the switch input registers into the column buffers
  -- ---------------------------------------------------------------------
  for u: tile_t do
    if old_switch[u].valid then
      f := old_switch[u].data;
      if route_used[u] = 0 then
        error "flit with no route";
      end;
      r := route_queue[u][0];
      if r.column != f.column | r.vc != f.vc | r.length != f.length then
        error "route does not match the branch";
      end;
      c := r.column;
      if isundefined(write_place[c][u]) then
        error "flit for a column with no segment";
      end;
      i := write_place[c][u];
      if places[c][i].state != RESERVED | places[c][i].tile != u then
        error "write outside the segment";
      end;
      places[c][i].state := WRITTEN;
      places[c][i].data := f;
      reserved[c][u] := reserved[c][u] - 1;
      if reserved[c][u] = 0 then
        undefine write_place[c][u];
      else
        write_place[c][u] := i + 1;
      end;
      if f.index + 1 = r.length then
        for j: route_index do
          if j + 1 < route_used[u] then
            route_queue[u][j] := route_queue[u][j + 1];
          end;
        end;
        route_used[u] := route_used[u] - 1;
        undefine route_queue[u][route_used[u]];
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Column output register: head of the buffer, or the flit for the head
  -- place when   -- its flit arrives in this cycle
  -- ---------------------------------------------------------------------
  for k: column_t do
    if !old_output[k].valid | col_ready[k] then
      if places[k][0].state = WRITTEN then
        output[k].valid := true;
        output[k].vc := places[k][0].vc;
        output[k].data := places[k][0].data;
        for j: place_t do
          if j + 1 < used[k] then
            places[k][j] := places[k][j + 1];
          end;
        end;
        used[k] := used[k] - 1;
        clear_place(k, used[k]);
        for u: tile_t do
          if !isundefined(write_place[k][u]) then
            write_place[k][u] := write_place[k][u] - 1;
          end;
        end;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Credit counts: the registered return, applied before the grants
  -- ---------------------------------------------------------------------
  for k: column_t do
    if old_return[k].valid then
      if credit[k][old_return[k].vc] = CREDIT_INIT then
        error "credit count above CREDIT_INIT";
      end;
      credit[k][old_return[k].vc] := credit[k][old_return[k].vc] + 1;
    end;
    if give[k] = 0 then
      credit_return[k].valid := false;
      undefine credit_return[k].vc;
    else
      credit_return[k].valid := true;
      credit_return[k].vc := give[k] - 1;
      held[k][give[k] - 1] := held[k][give[k] - 1] - 1;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Grants: credit, room, segment and route
  -- ---------------------------------------------------------------------
  for k: column_t do
    if winner[k] != TILES then
      t := winner[k];
      o := old_offers[t];
      progress := true;
      if is_open(k, t) then
        -- more room in the open segment
      else
        open_tile[k] := t;
        last_new[k] := t;
      end;
      hold[k] := (o.more ? HOLD_CYCLES - 1 : 0);
      credit[k][o.vc] := credit[k][o.vc] - o.length;
      if isundefined(write_place[k][t]) then
        write_place[k][t] := used[k];
      end;
      for j: 0..MAX_LENGTH-1 do
        if j < o.length then
          if used[k] = COLUMN_DEPTH then
            error "column buffer overflow";
          end;
          places[k][used[k]].state := RESERVED;
          places[k][used[k]].tile := t;
          places[k][used[k]].vc := o.vc;
          used[k] := used[k] + 1;
        end;
      end;
      reserved[k][t] := reserved[k][t] + o.length;
      if route_used[t] = ROUTE_DEPTH then
        error "route queue overflow";
      end;
      n := route_used[t];
      route_queue[t][n].column := k;
      route_queue[t][n].vc := o.vc;
      route_queue[t][n].length := o.length;
      route_used[t] := n + 1;
    elsif hold[k] > 0 then
      hold[k] := hold[k] - 1;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Grant stages: result, offer, request push
  -- ---------------------------------------------------------------------
  for u: tile_t do
    if old_results[u].valid then
      v := old_results[u].vc;
      if in_flight[u][v] = 0 then
        error "result with no offer in flight";
      end;
      in_flight[u][v] := in_flight[u][v] - 1;
      if old_results[u].granted then
        if queue_used[u][v] = 0 then
          error "grant for an empty queue";
        end;
        for j: queue_index do
          if j + 1 < queue_used[u][v] then
            queue[u][v][j] := queue[u][v][j + 1];
          end;
        end;
        queue_used[u][v] := queue_used[u][v] - 1;
        undefine queue[u][v][queue_used[u][v]];
      elsif RETRY_FROM_HEAD then
        retrying[u][v] := true;
      end;
      -- with nothing in flight the next offer does not follow, so the
      -- refusal flags are cleared to keep the state space small
      if in_flight[u][v] = 0 then
        retrying[u][v] := false;
        for k: column_t do
          refused[k][u][v] := false;
        end;
      end;
    end;

    -- A refusal that arrives in this cycle stops its VC at once. A
    -- follower waits the length of the offer before it.
    for w: vc_t do
      fv := in_flight[u][w];
      cand[w] := !retrying[u][w] & fv < queue_used[u][w] & fv < MAX_OFFERS;
      if old_results[u].valid & old_results[u].vc = w & !old_results[u].granted then
        cand[w] := false;
      end;
      if cand[w] & fv > 0 then
        cand[w] := queue[u][w][fv].column = queue[u][w][fv - 1].column
                   & pace[u][w] = 0;
      end;
    end;
    for w: vc_t do
      if pace[u][w] > 0 then
        pace[u][w] := pace[u][w] - 1;
      end;
    end;
    chosen := VCS;
    if cand[other_vc(last_vc[u])] then
      chosen := other_vc(last_vc[u]);
    elsif cand[last_vc[u]] then
      chosen := last_vc[u];
    end;
    if chosen = VCS then
      offers[u].valid := false;
      undefine offers[u].vc;
      undefine offers[u].column;
      undefine offers[u].length;
      undefine offers[u].follows;
      undefine offers[u].more;
    else
      fv := in_flight[u][chosen];
      offers[u].valid := true;
      offers[u].vc := chosen;
      offers[u].column := queue[u][chosen][fv].column;
      offers[u].length := queue[u][chosen][fv].length;
      offers[u].follows := fv > 0;
      offers[u].more := false;
      if fv + 1 < queue_used[u][chosen] then
        offers[u].more := queue[u][chosen][fv + 1].column = queue[u][chosen][fv].column;
      end;
      in_flight[u][chosen] := fv + 1;
      pace[u][chosen] := offers[u].length - 1;
      last_vc[u] := chosen;
    end;

    for w: vc_t do
      if request_pins[u][w] then
        if request_tag[u][w] != expect_tag[u][w] then
          error "request tag did not toggle";
        end;
        if queue_used[u][w] = QUEUE_DEPTH then
          error "request queue overflow";
        end;
        expect_tag[u][w] := !expect_tag[u][w];
        n := queue_used[u][w];
        queue[u][w][n].column := script_column(u, w, issued[u][w] - 1);
        queue[u][w][n].length := script_length(u, w, issued[u][w] - 1);
        queue[u][w][n].id := issued[u][w] - 1;
        queue_used[u][w] := n + 1;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Registers between the slices, the grant stages and the tiles
  -- ---------------------------------------------------------------------
  for u: tile_t do
    results[u] := old_decisions[u];
    decisions[u] := new_decisions[u];
    tile_grant[u].valid := old_decisions[u].valid & old_decisions[u].granted;
    if tile_grant[u].valid then
      tile_grant[u].vc := old_decisions[u].vc;
    else
      undefine tile_grant[u].vc;
    end;
    switch_in[u] := old_branch[u];
  end;

  -- ---------------------------------------------------------------------
  -- Tiles: grant register, branch output, new requests
  -- ---------------------------------------------------------------------
  for u: tile_t do
    if old_grant[u].valid then
      v := old_grant[u].vc;
      if ungranted(u, v) = 0 then
        error "grant for a VC with no ungranted request";
      end;
      if branch_total[u] = BRANCH_DEPTH then
        error "tile branch queue overflow";
      end;
      branches[u][branch_total[u]].vc := v;
      branches[u][branch_total[u]].id := granted_ids[u][v];
      branches[u][branch_total[u]].sent := 0;
      branch_total[u] := branch_total[u] + 1;
      granted_ids[u][v] := granted_ids[u][v] + 1;
    end;

    branch_out[u].valid := false;
    undefine branch_out[u].data;
    if branch_total[u] > 0
       & !(branches[u][0].sent > 0 & (u = 0 ? bubble % 2 : bubble / 2) = 1) then
      v := branches[u][0].vc;
      branch_out[u].valid := true;
      branch_out[u].data.tile := u;
      branch_out[u].data.vc := v;
      branch_out[u].data.id := branches[u][0].id;
      branch_out[u].data.index := branches[u][0].sent;
      branch_out[u].data.column := script_column(u, v, branches[u][0].id);
      branch_out[u].data.length := script_length(u, v, branches[u][0].id);
      progress := true;
      if branches[u][0].sent + 1 = script_length(u, v, branches[u][0].id) then
        for j: branch_index do
          if j + 1 < branch_total[u] then
            branches[u][j] := branches[u][j + 1];
          end;
        end;
        branch_total[u] := branch_total[u] - 1;
        undefine branches[u][branch_total[u]];
      else
        branches[u][0].sent := branches[u][0].sent + 1;
      end;
    end;

    for w: vc_t do
      request_pins[u][w] := false;
      if (u = 0 ? push0 : push1) = w + 1 then
        request_pins[u][w] := true;
        request_tag[u][w] := !request_tag[u][w];
        issued[u][w] := issued[u][w] + 1;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Progress watchdog over cycles in which the neighbours never hold back
  -- ---------------------------------------------------------------------
  cooperative := bubble = 0 & ready = 3;
  for k: column_t do
    if give[k] = 0 & exists w: vc_t do held[k][w] > 0 & !vc_starved(w) end then
      cooperative := false;
    end;
  end;
  pending := false;
  for u: tile_t do
    for w: vc_t do
      if queue_used[u][w] > 0 & !vc_starved(w) then
        pending := true;
      end;
    end;
    if branch_total[u] > 0 | switch_in[u].valid | route_used[u] > 0 then
      pending := true;
    end;
  end;
  for k: column_t do
    if used[k] > 0 | output[k].valid then
      pending := true;
    end;
  end;
  if cooperative & pending & !progress then
    if stall = STALL_LIMIT then
      error "no progress with every neighbour ready";
    end;
    stall := stall + 1;
  else
    stall := 0;
  end;
end;
end;

-- ===========================================================================
-- Invariants
-- ===========================================================================

function output_credits_conserved(): boolean;
var flits: array [vc_t] of 0..COLUMN_DEPTH+1;
begin
  for k: column_t do
    for w: vc_t do
      flits[w] := 0;
    end;
    for j: place_t do
      if places[k][j].state != FREE then
        flits[places[k][j].vc] := flits[places[k][j].vc] + 1;
      end;
    end;
    if output[k].valid then
      flits[output[k].vc] := flits[output[k].vc] + 1;
    end;
    if credit_return[k].valid then
      flits[credit_return[k].vc] := flits[credit_return[k].vc] + 1;
    end;
    for w: vc_t do
      if credit[k][w] + held[k][w] + flits[w] != CREDIT_INIT then
        return false;
      end;
    end;
  end;
  return true;
end;

function buffer_counts_consistent(): boolean;
var busy: used_t;
    waiting: array [tile_t] of used_t;
begin
  for k: column_t do
    busy := 0;
    for u: tile_t do
      waiting[u] := 0;
    end;
    for j: place_t do
      if places[k][j].state != FREE then
        if j >= used[k] then
          return false;
        end;
        busy := busy + 1;
        if places[k][j].state = RESERVED then
          waiting[places[k][j].tile] := waiting[places[k][j].tile] + 1;
        end;
      end;
    end;
    if busy != used[k] then
      return false;
    end;
    for u: tile_t do
      if waiting[u] != reserved[k][u] then
        return false;
      end;
    end;
  end;
  return true;
end;

-- With nothing left anywhere, every request has been delivered.
function drained_and_delivered(): boolean;
begin
  for u: tile_t do
    for w: vc_t do
      if !script_done(u, w) | queue_used[u][w] > 0 | request_pins[u][w] then
        return true;
      end;
    end;
    if branch_total[u] > 0 | branch_out[u].valid | switch_in[u].valid
       | decisions[u].valid | results[u].valid | tile_grant[u].valid then
      return true;
    end;
  end;
  for k: column_t do
    if used[k] > 0 | output[k].valid then
      return true;
    end;
  end;
  return forall u: tile_t do forall w: vc_t do forall j: script_index do
    j >= issued[u][w] | delivered[u][w][j]
  end end end;
end;

invariant "output credits conserved"
  output_credits_conserved();

invariant "used counts every place in the buffer"
  buffer_counts_consistent();

invariant "every request delivered once drained"
  drained_and_delivered();
