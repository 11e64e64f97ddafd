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
  LONG:           MAX_LENGTH;
  CREDIT_INIT:    3;
  COLUMN_DEPTH:   4;
  QUEUE_DEPTH:    3;     -- requests per VC
  MAX_OFFERS:     3;     -- offers in flight per VC
  BRANCH_DEPTH:   4;     -- tile branch queue, one entry kept for the escape VC
  ROUTE_DEPTH:    6;
  ARRIVAL_DELAY:  3;     -- cycle after a decision to its header at the column
  SCRIPT_LENGTH:  3;     -- requests per tile and VC
  SCENARIOS:      6;
  RUNS:           17;
  FIRST_RUN:      0;
  LAST_RUN:       12;     -- runs 13 to 16 in a check of their own
  STALL_LIMIT:    12;
  RETRY_FROM_HEAD: true;  -- false in a fault run
  PACE_OFFERS:    true;   -- false in a fault run
  CHECK_BUSY:     true;   -- false in the fault run

  -- Slice arbitration, scaled from the block's steps of 16 cycles, 21
  -- cycles kept for each waiter and limit of 176. A tile offers each VC at
  -- least once in OFFER_PERIOD cycles. STEPS_ONE and STEPS_TWO are the
  -- ages at which one and two waiters make the column tight.
  TURN_GRANTS:    2;
  AGE_STEP:       4;      -- cycles a step of the ages
  OFFER_PERIOD:   (VCS + 1) * MAX_LENGTH;
  TURN_CYCLES:    TURN_GRANTS * MAX_LENGTH;
  WAIT_RESERVE:   OFFER_PERIOD + TURN_CYCLES;
  TIGHT_LIMIT:    TILES * WAIT_RESERVE + TURN_CYCLES + AGE_STEP;
  STEPS_ONE:      (TIGHT_LIMIT - AGE_STEP - TURN_CYCLES - WAIT_RESERVE) / AGE_STEP;
  STEPS_TWO:      (TIGHT_LIMIT - AGE_STEP - TURN_CYCLES - 2 * WAIT_RESERVE) / AGE_STEP;
  AGE_MAX:        STEPS_ONE;
  OFFER_WAIT:     OFFER_PERIOD + 3;
  WAIT_BOUND:     OFFER_WAIT + TIGHT_LIMIT + 1;
  PACE_PERIOD:    4;      -- a paced receiver takes and returns once in four
  RESERVE_STEPS:  STEPS_ONE;  -- a held tile this old reserves its credit
  MAX_PASSES:     3;      -- passes over the VC whose turn it is
  TIGHT_RULE:     true;   -- false in a fault run
  HOLDER_TURNS:   true;   -- false in a fault run
  SEND_WAKE:      true;   -- false in a fault run
  DEFER_REFUSALS: true;   -- false in a fault run
  RESERVE_CREDIT: true;   -- false in a trial copy
  LOCK_ROOM:      true;   -- false in a trial copy
  PASS_VCS:       true;   -- false in a trial copy
  TWO_REQUESTS:   true;   -- false for a tile that keeps three
  CHECK_WAIT:     true;   -- false in the progress checks of runs 13 to 16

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
  route_index:    0..ROUTE_DEPTH-1;
  route_count:    0..ROUTE_DEPTH;
  script_index:   0..SCRIPT_LENGTH-1;
  script_count:   0..SCRIPT_LENGTH;
  scenario_t:     0..SCENARIOS-1;
  run_t:          0..RUNS-1;
  pace_t:         0..MAX_LENGTH-1;
  due_t:          0..ARRIVAL_DELAY+MAX_LENGTH-1;
  stall_t:        0..STALL_LIMIT;
  turn_t:         1..TURN_GRANTS;
  age_t:          0..AGE_MAX;
  tick_t:         0..AGE_STEP-1;
  wait_t:         1..WAIT_BOUND;
  phase_t:        0..PACE_PERIOD-1;
  skip_t:         0..MAX_PASSES;
  request_code:   0..COLUMNS*MAX_LENGTH;  -- 0 none, else code(column, length)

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
  end;

  decision: record
    valid:   boolean;   -- an offer was decided
    vc:      vc_t;
    column:  column_t;
    granted: boolean;
    defer:   boolean;   -- refused with too little credit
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

  place_state: enum { FREE, RESERVED, WRITTEN };

  -- A tile's record of a refusal for credit at a slice. The port is the
  -- column's only one.
  short_record: record
    valid: boolean;
    vc:    vc_t;
    any:   boolean;   -- another VC was refused too, any return wakes
  end;

  -- The credit of the column's port and one VC, reserved for its owner
  reservation: record
    valid: boolean;
    vc:    vc_t;
    owner: tile_t;
  end;

  -- The tag (VC) is written at grant. The tile and the cycles left until
  -- the flit is due are kept only for the checks.
  place: record
    state: place_state;
    tile:  tile_t;
    vc:    vc_t;
    due:   due_t;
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
  paced:           boolean;
  phase:           phase_t;

  -- tiles
  issued:          array [tile_t] of array [vc_t] of script_count;
  granted_ids:     array [tile_t] of array [vc_t] of script_count;
  request_pins:    array [tile_t] of array [vc_t] of boolean;
  request_tag:     array [tile_t] of array [vc_t] of boolean;
  tile_grant:      array [tile_t] of grant_pins;
  branch_out:      array [tile_t] of branch_flit;

  -- grant stages
  queue:           array [tile_t] of array [vc_t] of array [queue_index] of request;
  queue_used:      array [tile_t] of array [vc_t] of queue_count;
  expect_tag:      array [tile_t] of array [vc_t] of boolean;
  in_flight:       array [tile_t] of array [vc_t] of offer_count;
  retrying:        array [tile_t] of array [vc_t] of boolean;
  deferral:        array [tile_t] of array [vc_t] of boolean;
  last_column:     array [tile_t] of column_t;   -- of the last grant
  skipped:         array [tile_t] of skip_t;     -- passes over the turn in a row
  run_granted:     array [tile_t] of boolean;    -- the last result was a grant
  wait_valid:      array [tile_t] of array [vc_t] of boolean;
  wait_column:     array [tile_t] of array [vc_t] of column_t;
  passed:          array [tile_t] of array [vc_t] of boolean;
  wake_in:         array [tile_t] of boolean;
  pace:            array [tile_t] of pace_t;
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
  busy:            array [column_t] of pace_t;
  holder:          array [column_t] of tile_t;
  turn:            array [column_t] of turn_t;
  waiting:         array [column_t] of array [tile_t] of boolean;
  age:             array [column_t] of array [tile_t] of age_t;
  tick:            array [column_t] of tick_t;
  short:           array [column_t] of array [tile_t] of short_record;
  seen:            array [column_t] of array [tile_t] of boolean;
  seen_before:     array [column_t] of array [tile_t] of boolean;
  pending:         array [column_t] of array [tile_t] of array [vc_t] of boolean;
  tight:           array [column_t] of boolean;
  oldest:          array [column_t] of array [tile_t] of boolean;
  elder:           array [column_t] of 0..TILES;   -- older of two waiting
  strict:          array [column_t] of boolean;
  lock:            array [column_t] of 0..TILES;
  reserve:         array [column_t] of reservation;
  wake:            array [column_t] of array [tile_t] of boolean;
  refused:         array [column_t] of array [tile_t] of array [vc_t] of boolean;
  output:          array [column_t] of column_flit;

  -- column receivers
  held:            array [column_t] of array [vc_t] of credit_t;
  receiving:       array [column_t] of flit;
  last_id:         array [column_t] of array [tile_t] of array [vc_t] of script_index;
  delivered:       array [tile_t] of array [vc_t] of array [script_index] of boolean;

  stall:           stall_t;
  wait:            array [tile_t] of array [vc_t] of wait_t;

-- ===========================================================================
-- Scenarios
-- ===========================================================================

function code(c: column_t; l: length_t): request_code;
begin
  return 1 + MAX_LENGTH * c + l - 1;
end;

-- Requests of each tile and VC in the order the tile raises them. LONG is
-- the longest packet.
function script(s: scenario_t; t: tile_t; v: vc_t; i: script_index): request_code;
begin
  -- a run to one column that runs out of credit
  if s = 0 then
    if t = 0 & v = MINIMAL then return (i = 2 ? code(1, 1) : code(0, LONG)); end;
    if t = 1 & v = MINIMAL then return (i = 0 ? code(0, LONG) : 0); end;
    if t = 0 & v = ESCAPE then return (i = 0 ? code(1, 1) : 0); end;
    return 0;
  end;

  -- two tiles with back-to-back runs to one column
  if s = 1 then
    if t = 0 & v = MINIMAL then return (i = 0 ? code(0, LONG) : 0); end;
    if t = 0 & v = ESCAPE then
      return (i = 0 ? code(0, LONG) : (i = 1 ? code(0, 1) : 0));
    end;
    if t = 1 & v = MINIMAL then return 0; end;
    return (i = 0 ? code(0, LONG) : (i = 1 ? code(1, 1) : 0));
  end;

  -- an escape run beside a minimal run on one column
  if s = 2 then
    if t = 0 & v = MINIMAL then return (i < 2 ? code(1, LONG) : 0); end;
    if t = 0 & v = ESCAPE then return (i = 0 ? code(1, LONG) : 0); end;
    if t = 1 & v = MINIMAL then return 0; end;
    return (i = 0 ? code(1, LONG) : 0);
  end;

  -- a run of one-flit packets that never ends, holding a column
  if s = 4 then
    if t = 0 & v = ESCAPE then return (i < 2 ? code(0, LONG) : 0); end;
    if t = 1 & v = MINIMAL then return code(0, 1); end;
    return 0;
  end;

  -- the same run on the escape VC, sharing its credit with the other tile
  if s = 5 then
    if t = 0 then return (i = 0 ? code(0, LONG) : 0); end;
    if v = ESCAPE then return code(0, 1); end;
    return 0;
  end;

  -- both tiles alternating columns
  if t = 0 & v = MINIMAL then
    return (i = 0 ? code(0, 1) : (i = 1 ? code(1, LONG) : 0));
  end;
  if t = 1 & v = MINIMAL then
    return (i = 0 ? code(1, LONG) : (i = 1 ? code(0, LONG) : 0));
  end;
  if t = 0 & v = ESCAPE then return (i = 0 ? code(0, LONG) : 0); end;
  return 0;
end;

function script_column(t: tile_t; v: vc_t; i: script_index): column_t;
begin
  return (script(scenario, t, v, i) - 1) / MAX_LENGTH;
end;

function script_length(t: tile_t; v: vc_t; i: script_index): length_t;
begin
  return (script(scenario, t, v, i) - 1) % MAX_LENGTH + 1;
end;

-- A repeating VC raises its first request for ever. Its requests all
-- count as request 0, and only their flits are checked at the column.
function repeating(t: tile_t; v: vc_t): boolean;
begin
  return t = 1 & ((scenario = 4 & v = MINIMAL) | (scenario = 5 & v = ESCAPE));
end;

function script_done(t: tile_t; v: vc_t): boolean;
begin
  if repeating(t, v) then
    return false;
  end;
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

-- The branch on branch_* holds its entry of the branch queue until its
-- tail has left.
function escape_entries(t: tile_t): 0..SCRIPT_LENGTH+1;
var n: 0..SCRIPT_LENGTH+1;
begin
  n := ungranted(t, ESCAPE);
  if branch_out[t].valid then
    if branch_out[t].data.vc = ESCAPE then
      n := n + 1;
    end;
  end;
  return n;
end;

-- The other VC of the tile has no request, branch or script left.
function alone(t: tile_t; v: vc_t): boolean;
var w: vc_t;
begin
  w := (v = 0 ? 1 : 0);
  if branch_out[t].valid then
    if branch_out[t].data.vc = w then
      return false;
    end;
  end;
  return script_done(t, w) & ungranted(t, w) = 0;
end;

-- The tile raises a request on VC v only with an entry free for it in its
-- branch queue and fewer than QUEUE_DEPTH ungranted requests of v. A grant
-- in its grant register counts as taken. Each request of a script is a
-- packet of one branch, whose grant comes after the next packet has been
-- loaded, so a second ungranted request needs the VC to be alone.
function may_request(t: tile_t; v: vc_t): boolean;
var entries: 0..2*SCRIPT_LENGTH+1;
    waiting: script_count;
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
  if TWO_REQUESTS & (waiting >= 2 | (waiting = 1 & !alone(t, v))) then
    return false;
  end;
  entries := ungranted(t, MINIMAL) + ungranted(t, ESCAPE)
             + (branch_out[t].valid ? 1 : 0);
  return BRANCH_DEPTH - entries > (v = MINIMAL & escape_entries(t) = 0 ? 1 : 0);
end;

-- The credit count with the return of this cycle covers the length.
function has_credit(c: column_t; v: vc_t; l: length_t): boolean;
var count: 0..CREDIT_INIT+1;
begin
  count := credit[c][v];
  if credit_return[c].valid & credit_return[c].vc = v then
    count := count + 1;
  end;
  return count >= l;
end;

-- Another tile's offer to the reserved VC counts as short of credit.
function reserved_hit(c: column_t; t: tile_t): boolean;
begin
  if !reserve[c].valid then
    return false;
  end;
  return reserve[c].owner != t & reserve[c].vc = offers[t].vc;
end;

-- A follower is refused when the last offer of its VC here was refused.
function follower_refused(c: column_t; t: tile_t): boolean;
var o: offer;
begin
  o := offers[t];
  if !o.valid | o.column != c then
    return false;
  end;
  return o.follows & refused[c][t][o.vc];
end;

-- The offer has credit, its own or reserved for it.
function offered_ok(c: column_t; t: tile_t): boolean;
var o: offer;
begin
  o := offers[t];
  if !o.valid | o.column != c then
    return false;
  end;
  return !follower_refused(c, t) & has_credit(c, o.vc, o.length) & !reserved_hit(c, t);
end;

function credit_short(c: column_t; t: tile_t): boolean;
begin
  if !offers[t].valid | offers[t].column != c | follower_refused(c, t) then
    return false;
  end;
  return !offered_ok(c, t);
end;

function eligible(c: column_t; t: tile_t): boolean;
begin
  if !offered_ok(c, t) then
    return false;
  end;
  return used[c] + offers[t].length <= COLUMN_DEPTH & (busy[c] = 0 | !CHECK_BUSY);
end;

-- Refused for room alone, with the column free
function room_short(c: column_t; t: tile_t): boolean;
begin
  if !offered_ok(c, t) then
    return false;
  end;
  return busy[c] = 0 & used[c] + offers[t].length > COLUMN_DEPTH;
end;

-- A waiting tile that has offered here in this step or the one before
function is_waiter(c: column_t; t: tile_t): boolean;
begin
  return waiting[c][t] & (seen[c][t] | seen_before[c][t]);
end;

-- Refused here for credit with no VC pending: only a return can serve it.
function is_held(c: column_t; t: tile_t): boolean;
begin
  return short[c][t].valid & !exists w: vc_t do pending[c][t][w] end;
end;

-- Next value of the tight register
function becomes_tight(c: column_t): boolean;
var k: 0..TILES;
    largest: age_t;
begin
  k := 0;
  largest := 0;
  for t: tile_t do
    if is_waiter(c, t) then
      k := k + 1;
      if age[c][t] > largest then
        largest := age[c][t];
      end;
    end;
  end;
  return TIGHT_RULE & k > 0 & largest >= (k = 1 ? STEPS_ONE : STEPS_TWO);
end;

-- Next value of the oldest register: the waiters of the largest age. Ages
-- saturate where one waiter makes the column tight, so the order of two
-- waiting tiles is kept apart in elder.
function is_oldest(c: column_t; t: tile_t): boolean;
begin
  if !is_waiter(c, t) then
    return false;
  end;
  if elder[c] != TILES then
    if elder[c] != t & is_waiter(c, elder[c]) then
      return false;
    end;
  end;
  return true;
end;

-- Rules 1 to 4 of the slice. The tight, oldest, strict and lock registers
-- come from the cycle before, the rest from the start of this one. TILES
-- stands for no grant. Round robin starts after the holder.
function choose(c: column_t): 0..TILES;
var h: tile_t;
    first: tile_t;
    pending_offer: boolean;
begin
  h := holder[c];
  first := (h = TILES - 1 ? 0 : h + 1);

  -- rule 1, the holder, also past its turn for a pending VC
  pending_offer := false;
  if eligible(c, h) then
    pending_offer := pending[c][h][offers[h].vc] & lock[c] = TILES;
  end;
  if eligible(c, h) & ((!tight[c] & lock[c] = TILES) | turn[c] = 1 | !HOLDER_TURNS | pending_offer) then
    return h;
  end;

  -- rule 2, the locked tile, else on a tight column an oldest waiter, else
  -- nothing while an oldest waiter is not held
  if lock[c] != TILES then
    return (eligible(c, lock[c]) ? lock[c] : TILES);
  end;
  if tight[c] then
    for j: tile_t do
      if oldest[c][(first + j) % TILES] & eligible(c, (first + j) % TILES) then
        return (first + j) % TILES;
      end;
    end;
    if strict[c] then
      return TILES;
    end;
  end;

  -- rule 3, a waiter
  for j: tile_t do
    if is_waiter(c, (first + j) % TILES) & eligible(c, (first + j) % TILES) then
      return (first + j) % TILES;
    end;
  end;

  -- rule 4, any offer
  for j: tile_t do
    if eligible(c, (first + j) % TILES) then
      return (first + j) % TILES;
    end;
  end;
  return TILES;
end;

-- The oldest ungranted request of a VC is queue entry g, behind the g
-- grants whose results are still on their way to the grant stage.
function granted_in_flight(t: tile_t; v: vc_t): 0..2;
var g: 0..2;
begin
  g := 0;
  if decisions[t].valid & decisions[t].vc = v & decisions[t].granted then
    g := g + 1;
  end;
  if results[t].valid & results[t].vc = v & results[t].granted then
    g := g + 1;
  end;
  return g;
end;

-- The oldest ungranted request has credit, and room too when asked.
function head_covered(t: tile_t; v: vc_t; with_room: boolean): boolean;
var g: 0..2;
    r: request;
begin
  g := granted_in_flight(t, v);
  if g >= queue_used[t][v] then
    return false;
  end;
  r := queue[t][v][g];
  return has_credit(r.column, v, r.length)
         & (!with_room | used[r.column] + r.length <= COLUMN_DEPTH);
end;

function other_vc(v: vc_t): vc_t;
begin
  return (v = 0 ? 1 : 0);
end;

-- The FIFO is kept shifted so that place 0 is the oldest. Written places
-- come first, then the places granted and not yet arrived.
function write_index(c: column_t): used_t;
var n: used_t;
begin
  n := 0;
  for j: place_t do
    if places[c][j].state = WRITTEN then
      n := n + 1;
    end;
  end;
  return n;
end;

procedure clear_place(c: column_t; i: place_t);
begin
  places[c][i].state := FREE;
  undefine places[c][i].tile;
  undefine places[c][i].vc;
  undefine places[c][i].due;
  undefine places[c][i].data;
end;

function vc_starved(v: vc_t): boolean;
begin
  return starved & v = MINIMAL;
end;

-- ===========================================================================
-- Start
-- ===========================================================================

-- Scenario, starved minimal downstream and paced receivers of each run.
-- The configuration with three-flit packets takes runs 0 to 7. Runs 13
-- to 16, those of scenario 5, and run 0 with three-flit packets are kept
-- apart, because the credit reservation deadlocks there.
procedure set_run(r: run_t);
begin
  switch r
    case 0:  scenario := 0; starved := false; paced := false;
    case 1:  scenario := 0; starved := true;  paced := false;
    case 2:  scenario := 2; starved := false; paced := false;
    case 3:  scenario := 2; starved := true;  paced := false;
    case 4:  scenario := 4; starved := false; paced := false;
    case 5:  scenario := 4; starved := true;  paced := false;
    case 6:  scenario := 2; starved := true;  paced := true;
    case 7:  scenario := 4; starved := false; paced := true;
    case 8:  scenario := 0; starved := false; paced := true;
    case 9:  scenario := 1; starved := false; paced := false;
    case 10: scenario := 1; starved := true;  paced := false;
    case 11: scenario := 3; starved := false; paced := false;
    case 12: scenario := 3; starved := true;  paced := false;
    case 13: scenario := 5; starved := false; paced := false;
    case 14: scenario := 5; starved := true;  paced := false;
    case 15: scenario := 5; starved := true;  paced := true;
    case 16: scenario := 5; starved := false; paced := true;
  end;
end;

-- A starved minimal downstream never returns a credit after reset. Paced
-- receivers take a flit and return a credit at least once in four cycles.
ruleset r: FIRST_RUN..LAST_RUN do
startstate "reset"
begin
  set_run(r);
  phase := 0;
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
      deferral[t][v] := false;
      wait_valid[t][v] := false;
      undefine wait_column[t][v];
      passed[t][v] := false;
      undefine wait[t][v];
      for i: script_index do
        delivered[t][v][i] := false;
      end;
    end;
    tile_grant[t].valid := false;
    undefine tile_grant[t].vc;
    branch_out[t].valid := false;
    undefine branch_out[t].data;
    pace[t] := 0;
    last_vc[t] := ESCAPE;
    offers[t].valid := false;
    undefine offers[t].vc;
    undefine offers[t].column;
    undefine offers[t].length;
    undefine offers[t].follows;
    decisions[t].valid := false;
    undefine decisions[t].vc;
    undefine decisions[t].column;
    undefine decisions[t].granted;
    undefine decisions[t].defer;
    results[t].valid := false;
    undefine results[t].vc;
    undefine results[t].column;
    undefine results[t].granted;
    undefine results[t].defer;
    wake_in[t] := false;
    last_column[t] := 0;
    skipped[t] := 0;
    run_granted[t] := false;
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
    busy[c] := 0;
    holder[c] := TILES - 1;
    turn[c] := TURN_GRANTS;
    tick[c] := 0;
    tight[c] := false;
    elder[c] := TILES;
    strict[c] := true;
    lock[c] := TILES;
    reserve[c].valid := false;
    undefine reserve[c].vc;
    undefine reserve[c].owner;
    for t: tile_t do
      oldest[c][t] := false;
      seen[c][t] := false;
      seen_before[c][t] := false;
      for v: vc_t do
        pending[c][t][v] := false;
      end;
      waiting[c][t] := false;
      undefine age[c][t];
      wake[c][t] := false;
      short[c][t].valid := false;
      undefine short[c][t].vc;
      undefine short[c][t].any;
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

-- Paced receivers take a flit and return a held credit in phase 0.
function keeps_pace(ready: 0..3; give0: 0..2; give1: 0..2): boolean;
begin
  if !paced | phase != 0 then
    return true;
  end;
  if (output[0].valid & ready % 2 = 0) | (output[1].valid & ready / 2 = 0) then
    return false;
  end;
  if give0 = 0 & exists w: vc_t do held[0][w] > 0 & !vc_starved(w) end then
    return false;
  end;
  if give1 = 0 & exists w: vc_t do held[1][w] > 0 & !vc_starved(w) end then
    return false;
  end;
  return true;
end;

-- push: the VC on which a tile raises a request for the next cycle, 0 for
-- none, else VC + 1. A tile splits one branch a cycle, so it raises at most
-- one request a cycle. ready: col_ready per column. give: credit return per
-- column, 0 for none, else VC + 1.
ruleset push0: 0..2; push1: 0..2; ready: 0..3; give0: 0..2; give1: 0..2 do
rule "cycle"
  -- col_ready is not looked at without a flit, so it is left high
  (ready % 2 = 1 | output[0].valid)
  & (ready / 2 = 1 | output[1].valid)
  -- returns only for flits the receiver holds
  & (give0 = 0 | (held[0][give0 - 1] > 0 & !vc_starved(give0 - 1)))
  & (give1 = 0 | (held[1][give1 - 1] > 0 & !vc_starved(give1 - 1)))
  -- push only where the tile may raise a request, and a repeating VC
  -- whenever it may
  & (push0 = 0 | may_request(0, push0 - 1))
  & (push1 = 0 | may_request(1, push1 - 1))
  & !exists w: vc_t do repeating(1, w) & may_request(1, w) & push1 != w + 1 end
  & keeps_pace(ready, give0, give1)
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
  writer:        array [column_t] of 0..TILES;
  new_decisions: array [tile_t] of decision;
  progress:      boolean;
  cooperative:   boolean;
  work_left:     boolean;
  o:             offer;
  f:             flit;
  r:             route;
  v:             vc_t;
  c:             column_t;
  i:             used_t;
  t:             tile_t;
  fv:            offer_count;
  cand:          array [vc_t] of boolean;
  chosen:        0..VCS;
  n:             0..ROUTE_DEPTH;
  old_wake:      array [column_t] of array [tile_t] of boolean;
  old_wake_in:   array [tile_t] of boolean;
  covered:       array [tile_t] of array [vc_t] of boolean;
  next_tight:    array [column_t] of boolean;
  next_oldest:   array [column_t] of array [tile_t] of boolean;
  next_strict:   array [column_t] of boolean;
  was_waiting:   array [column_t] of array [tile_t] of boolean;
  was_pending:   array [column_t] of array [tile_t] of boolean;
  was_held:      array [column_t] of array [tile_t] of boolean;
  held_long:     array [column_t] of array [tile_t] of boolean;
  short_vc:      array [column_t] of array [tile_t] of vc_t;
  offered:       array [column_t] of array [tile_t] of boolean;
  refused_short: array [column_t] of array [tile_t] of boolean;
  refused_room:  array [column_t] of array [tile_t] of boolean;
  owner_refused: array [column_t] of array [tile_t] of boolean;
  follower:      array [column_t] of array [tile_t] of boolean;
  wrapped:       array [column_t] of boolean;
  open:          array [vc_t] of boolean;
  near:          array [vc_t] of boolean;
  same:          array [vc_t] of boolean;
  old_deferral:  array [tile_t] of array [vc_t] of boolean;
  mine:          boolean;
  refusal:       boolean;
  other:         boolean;
  keep_wait:     boolean;
  keep_pass:     boolean;
  turn_vc:       0..VCS;
  credited:      array [tile_t] of array [vc_t] of boolean;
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
    for u: tile_t do
      old_wake[k][u] := wake[k][u];
    end;
  end;
  for u: tile_t do
    old_wake_in[u] := wake_in[u];
    for w: vc_t do
      credited[u][w] := paced & !vc_starved(w) & head_covered(u, w, false);
      covered[u][w] := credited[u][w] & head_covered(u, w, true);
    end;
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
        if !repeating(f.tile, v) then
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
    undefine new_decisions[u].column;
    undefine new_decisions[u].granted;
    undefine new_decisions[u].defer;
  end;
  for k: column_t do
    winner[k] := choose(k);
    next_tight[k] := becomes_tight(k);
    next_strict[k] := false;
    for u: tile_t do
      next_oldest[k][u] := is_oldest(k, u);
      was_waiting[k][u] := waiting[k][u];
      was_pending[k][u] := exists w: vc_t do pending[k][u][w] end;
      was_held[k][u] := is_held(k, u);
      held_long[k][u] := false;
      if was_waiting[k][u] & was_held[k][u] then
        held_long[k][u] := age[k][u] >= RESERVE_STEPS;
      end;
      undefine short_vc[k][u];
      if short[k][u].valid then
        short_vc[k][u] := short[k][u].vc;
      end;
      offered[k][u] := offered_ok(k, u);
      refused_short[k][u] := credit_short(k, u);
      refused_room[k][u] := room_short(k, u);
      owner_refused[k][u] := false;
      if reserve[k].valid & RESERVE_CREDIT then
        owner_refused[k][u] := reserve[k].owner = u & offered[k][u] & winner[k] != u
                               & offers[u].vc = reserve[k].vc;
      end;
      follower[k][u] := follower_refused(k, u);
      if next_oldest[k][u] & !was_held[k][u] then
        next_strict[k] := true;
      end;
    end;
  end;

  -- A return to the VC of a record, or to any VC when its any bit is set,
  -- clears it and wakes the tile. Records set in this cycle are not
  -- cleared, because their decision already counted this return.
  for k: column_t do
    for u: tile_t do
      wake[k][u] := false;
      if old_return[k].valid & short[k][u].valid then
        if short[k][u].vc = old_return[k].vc | short[k][u].any then
          short[k][u].valid := false;
          undefine short[k][u].vc;
          undefine short[k][u].any;
          wake[k][u] := SEND_WAKE;
        end;
      end;
    end;
  end;

  -- Ages count in steps while a tile waits here. The tick rests at 0
  -- otherwise, so the first waiter's first step comes a full step late.
  -- A refusal that is not of a refused follower marks its tile waiting,
  -- and one without credit writes the tile's record.
  for k: column_t do
    wrapped[k] := false;
    if exists u: tile_t do waiting[k][u] end then
      if tick[k] = AGE_STEP - 1 then
        tick[k] := 0;
        wrapped[k] := true;
        for u: tile_t do
          if waiting[k][u] & age[k][u] < AGE_MAX then
            age[k][u] := age[k][u] + 1;
          end;
        end;
      else
        tick[k] := tick[k] + 1;
      end;
    end;
    for u: tile_t do
      o := old_offers[u];
      if o.valid & o.column = k then
        new_decisions[u].valid := true;
        new_decisions[u].vc := o.vc;
        new_decisions[u].column := k;
        new_decisions[u].granted := winner[k] = u;
        new_decisions[u].defer := DEFER_REFUSALS & refused_short[k][u];
        if winner[k] != u then
          if !waiting[k][u] & !follower[k][u] then
            waiting[k][u] := true;
            age[k][u] := 0;
            -- the other tile, when its age is a step ahead
            if exists j: tile_t do j != u & waiting[k][j] & age[k][j] > 0 end then
              elder[k] := 1 - u;
            end;
          end;
          if new_decisions[u].defer then
            if short[k][u].valid then
              short[k][u].any := true;
            else
              short[k][u].any := false;
            end;
            short[k][u].valid := true;
            short[k][u].vc := o.vc;
          end;
        end;
        if !follower[k][u] then
          pending[k][u][o.vc] := offered[k][u] & winner[k] != u;
        end;
        refused[k][u][o.vc] := winner[k] != u;
      end;
    end;

    -- Offers seen in this step and the one before, kept only for waiting
    -- tiles, which are the only ones they affect
    for u: tile_t do
      if wrapped[k] then
        seen_before[k][u] := seen[k][u];
        seen[k][u] := false;
      end;
      if old_offers[u].valid & old_offers[u].column = k then
        seen[k][u] := true;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Column input from the switch input registers
  -- ---------------------------------------------------------------------
  for k: column_t do
    writer[k] := TILES;
  end;
  for u: tile_t do
    if old_switch[u].valid then
      if route_used[u] = 0 then
        error "flit with no route";
      end;
      c := route_queue[u][0].column;
      if writer[c] != TILES then
        error "two tiles write one column in one cycle";
      end;
      writer[c] := u;
    end;
  end;
  for u: tile_t do
    if old_switch[u].valid then
      f := old_switch[u].data;
      r := route_queue[u][0];
      if r.column != f.column | r.vc != f.vc | r.length != f.length then
        error "route does not match the branch";
      end;
      c := r.column;
      i := write_index(c);
      if i = COLUMN_DEPTH then
        error "column buffer overflow";
      end;
      if places[c][i].state != RESERVED then
        error "flit with no granted place";
      end;
      if places[c][i].tile != u | places[c][i].vc != f.vc then
        error "flit out of grant order at the column";
      end;
      if places[c][i].due != 0 then
        error "flit outside its granted window";
      end;
      places[c][i].state := WRITTEN;
      undefine places[c][i].due;
      places[c][i].data := f;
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

  -- A granted place whose flit is due in this cycle must have been written
  for k: column_t do
    for j: place_t do
      if places[k][j].state = RESERVED then
        if places[k][j].due = 0 then
          error "flit missing from its granted window";
        end;
        places[k][j].due := places[k][j].due - 1;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Column output register: oldest stored flit, or the flit arriving in
  -- this cycle when none is stored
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
  -- Grants: credit, tags of the granted places, busy spacing and route
  -- ---------------------------------------------------------------------
  for k: column_t do
    if winner[k] != TILES then
      t := winner[k];
      o := old_offers[t];
      progress := true;
      if t = holder[k] then
        turn[k] := TURN_GRANTS;
      else
        turn[k] := (waiting[k][t] ? 1 : TURN_GRANTS);
        holder[k] := t;
      end;
      waiting[k][t] := false;
      undefine age[k][t];
      elder[k] := TILES;
      busy[k] := o.length - 1;
      if credit[k][o.vc] < o.length then
        error "credit count below zero";
      end;
      credit[k][o.vc] := credit[k][o.vc] - o.length;
      for j: 0..MAX_LENGTH-1 do
        if j < o.length then
          if used[k] = COLUMN_DEPTH then
            error "column buffer overflow";
          end;
          places[k][used[k]].state := RESERVED;
          places[k][used[k]].tile := t;
          places[k][used[k]].vc := o.vc;
          places[k][used[k]].due := ARRIVAL_DELAY + j;
          used[k] := used[k] + 1;
        end;
      end;
      if route_used[t] = ROUTE_DEPTH then
        error "route queue overflow";
      end;
      n := route_used[t];
      route_queue[t][n].column := k;
      route_queue[t][n].vc := o.vc;
      route_queue[t][n].length := o.length;
      route_used[t] := n + 1;
    elsif busy[k] > 0 then
      busy[k] := busy[k] - 1;
    end;

    -- The lock holds the oldest waiter refused for room alone until it
    -- is granted, stops waiting or is held.
    if lock[k] != TILES then
      if !was_waiting[k][lock[k]] | was_held[k][lock[k]] | winner[k] = lock[k] then
        lock[k] := TILES;
      end;
    else
      for u: tile_t do
        if lock[k] = TILES & ((tight[k] & LOCK_ROOM & refused_room[k][u] & oldest[k][u]) | owner_refused[k][u]) then
          lock[k] := u;
        end;
      end;
    end;

    -- The owner keeps the reservation until it is granted on the reserved
    -- VC. With none standing, the lowest held tile that has waited long
    -- enough takes it.
    if reserve[k].valid then
      if winner[k] = reserve[k].owner & old_offers[reserve[k].owner].vc = reserve[k].vc then
        reserve[k].valid := false;
        undefine reserve[k].vc;
        undefine reserve[k].owner;
      end;
    else
      for u: tile_t do
        if !reserve[k].valid & held_long[k][u] & RESERVE_CREDIT then
          reserve[k].valid := true;
          reserve[k].vc := short_vc[k][u];
          reserve[k].owner := u;
        end;
      end;
    end;

    -- Oldest and strict are read only while the column is tight
    tight[k] := next_tight[k];
    for u: tile_t do
      oldest[k][u] := next_tight[k] & next_oldest[k][u];
    end;
    strict[k] := !next_tight[k] | next_strict[k];
    if !exists u: tile_t do waiting[k][u] end then
      tick[k] := 0;
    end;
    for u: tile_t do
      if !waiting[k][u] then
        seen[k][u] := false;
        seen_before[k][u] := false;
      end;
    end;
  end;

  -- ---------------------------------------------------------------------
  -- Grant stages: result, offer, request push
  -- ---------------------------------------------------------------------
  for u: tile_t do
    -- A wake clears every deferral of the tile from the next cycle, and
    -- wins over a refusal with defer in the same cycle.
    for w: vc_t do
      old_deferral[u][w] := deferral[u][w];
      if old_wake_in[u] then
        deferral[u][w] := false;
      end;
    end;
    if old_results[u].valid then
      v := old_results[u].vc;
      if !old_results[u].granted & old_results[u].defer & !old_wake_in[u] then
        deferral[u][v] := true;
      end;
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

    -- A refusal that arrives in this cycle stops its VC at once. No VC
    -- offers while the pace of the last offer runs.
    for w: vc_t do
      fv := in_flight[u][w];
      cand[w] := !retrying[u][w] & !old_deferral[u][w]
                 & fv < queue_used[u][w] & fv < MAX_OFFERS
                 & (pace[u] = 0 | !PACE_OFFERS);
      if old_results[u].valid & old_results[u].vc = w & !old_results[u].granted then
        cand[w] := false;
      end;
      if cand[w] & fv > 0 then
        cand[w] := queue[u][w][fv].column = queue[u][w][fv - 1].column;
      end;
    end;
    if pace[u] > 0 then
      pace[u] := pace[u] - 1;
    end;

    -- No VC offers to a column where another VC of the tile is passed
    -- over, unless it is passed over too
    for w: vc_t do
      open[w] := cand[w];
      if cand[w] & !passed[u][w] then
        for x: vc_t do
          if passed[u][x] then
            if wait_column[u][x] = queue[u][w][in_flight[u][w]].column then
              open[w] := false;
            end;
          end;
        end;
      end;
    end;

    -- Round robin, except that a candidate to the column of the last grant
    -- goes first, and otherwise one to the next column. The preference
    -- passes over the VC whose turn it is once, and up to MAX_PASSES times
    -- in a row while the results are grants.
    for w: vc_t do
      same[w] := false;
      if open[w] then
        same[w] := queue[u][w][in_flight[u][w]].column = last_column[u];
      end;
    end;
    for w: vc_t do
      near[w] := same[w];
      if open[w] & !exists x: vc_t do same[x] end then
        near[w] := queue[u][w][in_flight[u][w]].column = (last_column[u] + 1) % COLUMNS;
      end;
    end;
    turn_vc := VCS;
    if open[other_vc(last_vc[u])] then
      turn_vc := other_vc(last_vc[u]);
    elsif open[last_vc[u]] then
      turn_vc := last_vc[u];
    end;
    chosen := turn_vc;
    if (skipped[u] = 0 | (run_granted[u] & skipped[u] != MAX_PASSES))
       & exists x: vc_t do near[x] end then
      chosen := (near[other_vc(last_vc[u])] ? other_vc(last_vc[u]) : last_vc[u]);
    end;
    if chosen = VCS then
      offers[u].valid := false;
      undefine offers[u].vc;
      undefine offers[u].column;
      undefine offers[u].length;
      undefine offers[u].follows;
    else
      fv := in_flight[u][chosen];
      offers[u].valid := true;
      offers[u].vc := chosen;
      offers[u].column := queue[u][chosen][fv].column;
      offers[u].length := queue[u][chosen][fv].length;
      offers[u].follows := fv > 0;
      in_flight[u][chosen] := fv + 1;
      pace[u] := offers[u].length - 1;
      if chosen = turn_vc then
        last_vc[u] := chosen;
        skipped[u] := 0;
      else
        skipped[u] := skipped[u] + 1;
      end;
    end;

    -- Waits and passes. A VC refused without defer waits at the column, and
    -- is passed over when another VC of the tile is granted there. Its
    -- grant, a refusal with defer or a deferral ends both.
    for w: vc_t do
      mine := old_results[u].valid & old_results[u].vc = w;
      refusal := mine & !old_results[u].granted;
      other := false;
      if old_results[u].valid & !mine & wait_valid[u][w] then
        other := old_results[u].granted & old_results[u].column = wait_column[u][w];
      end;
      if mine then
        keep_pass := false;
        if refusal & !old_results[u].defer & passed[u][w] then
          keep_pass := old_results[u].column = wait_column[u][w];
        end;
        keep_wait := refusal & !old_results[u].defer;
      else
        keep_pass := passed[u][w] | other;
        keep_wait := wait_valid[u][w];
      end;
      if refusal then
        wait_column[u][w] := old_results[u].column;
      end;
      wait_valid[u][w] := PASS_VCS & !old_deferral[u][w] & keep_wait;
      passed[u][w] := PASS_VCS & !old_deferral[u][w] & keep_pass;
      if !wait_valid[u][w] then
        undefine wait_column[u][w];
      end;
    end;
    if old_results[u].valid then
      run_granted[u] := old_results[u].granted;
      if old_results[u].granted then
        last_column[u] := old_results[u].column;
      end;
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
        i := (repeating(u, w) ? 0 : issued[u][w] - 1);
        queue[u][w][n].column := script_column(u, w, i);
        queue[u][w][n].length := script_length(u, w, i);
        queue[u][w][n].id := i;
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
    wake_in[u] := exists k: column_t do old_wake[k][u] end;
    tile_grant[u].valid := old_decisions[u].valid & old_decisions[u].granted;
    if tile_grant[u].valid then
      tile_grant[u].vc := old_decisions[u].vc;
    else
      undefine tile_grant[u].vc;
    end;
    switch_in[u] := old_branch[u];
  end;

  -- ---------------------------------------------------------------------
  -- Tiles: the grant register starts a branch on branch_* in the next
  -- cycle, and its flits follow on consecutive cycles
  -- ---------------------------------------------------------------------
  for u: tile_t do
    branch_out[u].valid := false;
    undefine branch_out[u].data;
    if old_grant[u].valid then
      v := old_grant[u].vc;
      if ungranted(u, v) = 0 then
        error "grant for a VC with no ungranted request";
      end;
      if old_branch[u].valid then
        if old_branch[u].data.index + 1 < old_branch[u].data.length then
          error "granted windows of one tile overlap";
        end;
      end;
      branch_out[u].valid := true;
      branch_out[u].data.tile := u;
      branch_out[u].data.vc := v;
      branch_out[u].data.id := granted_ids[u][v];
      branch_out[u].data.index := 0;
      branch_out[u].data.column := script_column(u, v, granted_ids[u][v]);
      branch_out[u].data.length := script_length(u, v, granted_ids[u][v]);
      if repeating(u, v) then
        issued[u][v] := issued[u][v] - 1;
      else
        granted_ids[u][v] := granted_ids[u][v] + 1;
      end;
      progress := true;
    elsif old_branch[u].valid then
      if old_branch[u].data.index + 1 < old_branch[u].data.length then
        branch_out[u] := old_branch[u];
        branch_out[u].data.index := old_branch[u].data.index + 1;
        progress := true;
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
  cooperative := ready = 3;
  for k: column_t do
    if give[k] = 0 & exists w: vc_t do held[k][w] > 0 & !vc_starved(w) end then
      cooperative := false;
    end;
  end;
  work_left := false;
  for u: tile_t do
    for w: vc_t do
      if queue_used[u][w] > 0 & !vc_starved(w) then
        work_left := true;
      end;
    end;
    if branch_out[u].valid | switch_in[u].valid | route_used[u] > 0 then
      work_left := true;
    end;
  end;
  for k: column_t do
    if used[k] > 0 | output[k].valid then
      work_left := true;
    end;
  end;
  if cooperative & work_left & !progress then
    if stall = STALL_LIMIT then
      error "no progress with every neighbour ready";
    end;
    stall := stall + 1;
  else
    stall := 0;
  end;

  -- ---------------------------------------------------------------------
  -- Wait of the oldest ungranted request of each VC, from a cycle in which
  -- it has credit and room to the decision that grants it. Room taken by
  -- another grant does not end the wait, and credit taken does.
  -- ---------------------------------------------------------------------
  if paced then
    phase := (phase + 1) % PACE_PERIOD;
    for u: tile_t do
      for w: vc_t do
        if new_decisions[u].valid & new_decisions[u].vc = w
           & new_decisions[u].granted then
          undefine wait[u][w];
        elsif !isundefined(wait[u][w]) & !credited[u][w] then
          undefine wait[u][w];
        elsif !isundefined(wait[u][w]) then
          if wait[u][w] < WAIT_BOUND then
            wait[u][w] := wait[u][w] + 1;
          elsif CHECK_WAIT then
            error "request not granted within the wait bound";
          end;
        elsif covered[u][w] then
          wait[u][w] := 1;
        end;
      end;
    end;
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

-- used counts the places from 0, the written ones ahead of the granted ones
function buffer_in_order(): boolean;
var seen_reserved: boolean;
begin
  for k: column_t do
    seen_reserved := false;
    for j: place_t do
      if (places[k][j].state = FREE) != (j >= used[k]) then
        return false;
      end;
      if places[k][j].state = RESERVED then
        seen_reserved := true;
      elsif places[k][j].state = WRITTEN & seen_reserved then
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
    if branch_out[u].valid | switch_in[u].valid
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

invariant "used counts the buffer in arrival order"
  buffer_in_order();

invariant "every request delivered once drained"
  drained_and_delivered();
