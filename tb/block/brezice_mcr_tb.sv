// ============================================================================
// brezice_mcr_tb.sv   Self-checking testbench of the Brezice-MCR block
// ============================================================================

`timescale 1ns/1ps

module brezice_mcr_tb;

  // Start-up reset lengths
  real start_core_ns;
  real start_ring_ns;

  import mcr_model_pkg::*;

  // ==========================================================================
  // Design under test
  // ==========================================================================

  logic          clk;
  logic          rst_n;
  logic [7:0]    link_valid;
  logic [7:0]    link_head;
  logic [7:0]    link_tail;
  logic [15:0]   link_vc;
  logic [1023:0] link_flit;
  logic [31:0]   link_credit;
  logic [7:0]    col_valid;
  logic [7:0]    col_head;
  logic [7:0]    col_tail;
  logic [7:0]    col_poison;
  logic [23:0]   col_port;
  logic [15:0]   col_vc;
  logic [1023:0] col_data;
  logic [7:0]    col_ready;
  logic [7:0]    credit_valid;
  logic [23:0]   credit_port;
  logic [15:0]   credit_vc;
  logic          ring_clk;
  logic          ring_rst_n;
  logic          ring_in_valid;
  logic [7:0]    ring_in_data;
  logic          ring_out_valid;
  logic [7:0]    ring_out_data;
  logic          scan_en;
  logic [127:0]  scan_in;
  logic [127:0]  scan_out;

  brezice_mcr dut (
    .clk            (clk),
    .rst_n          (rst_n),
    .link_valid     (link_valid),
    .link_head      (link_head),
    .link_tail      (link_tail),
    .link_vc        (link_vc),
    .link_flit      (link_flit),
    .link_credit    (link_credit),
    .col_valid      (col_valid),
    .col_head       (col_head),
    .col_tail       (col_tail),
    .col_poison     (col_poison),
    .col_port       (col_port),
    .col_vc         (col_vc),
    .col_data       (col_data),
    .col_ready      (col_ready),
    .credit_valid   (credit_valid),
    .credit_port    (credit_port),
    .credit_vc      (credit_vc),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // ==========================================================================
  // Types and sizes
  // ==========================================================================

  localparam int LINK_CREDITS      = SLOTS_PER_VC;

  // An idle block puts the first branch of a packet of length L, sent on
  // consecutive cycles, on its column bus L + LATENCY_AFTER_LENGTH cycles
  // after the header was on the link pins. No branch can leave earlier than
  // TAIL_TO_COLUMN cycles after its tail, because the tile splits a packet
  // only once the tail is in its link register.
  localparam int LATENCY_AFTER_LENGTH = 9;
  localparam int TAIL_TO_COLUMN       = 10;

  // Request waits. A request is in its grant stage's queue TAIL_TO_QUEUE
  // cycles after its packet's tail was on the link pins, a decision in cycle
  // d puts the header on the column bus in cycle d + GRANT_TO_COLUMN at the
  // earliest, and a credit return on the pins can be used by the decision in
  // the next cycle.
  localparam int TAIL_TO_QUEUE    = 4;
  localparam int GRANT_TO_COLUMN  = 5;
  localparam int WAIT_LIMIT       = 200;
  localparam longint LONG_AGO     = -64'd1000000;
  localparam int CORE_RESET_CYCLES = 64;
  localparam int CORE_RESET_RING   = 4;
  localparam int RING_RESET_CYCLES = 8;
  localparam int AGENT_TIMEOUT     = 256;

  // Offsets in ring cycles of the clk restart from a command for tile t + 1,
  // added to 2t, from before to after the late response of tile t
  localparam int LATE_OFFSET_FIRST = -15;
  localparam int LATE_OFFSET_LAST  = -4;

  // Offsets in ring cycles of the clk restart from a read: the range in
  // which tile 0's answer turns from not ready to busy, and the distance
  // below the turn that every tile takes
  localparam int ANSWER_OFFSET_LOW  = -30;
  localparam int ANSWER_OFFSET_HIGH = 30;
  localparam int ANSWER_BELOW_TURN  = 4;

  // Delay in clk cycles of rst_n from the read of each tile, after the
  // first delay that gives tile 0 a done answer
  localparam int READ_AFTER_TURN = 4;

  // Port counts of packet B in the held done mark case
  localparam int HELD_PORTS_MAX   = 6;

  // Start offsets: draws, cycles before and of the measured window, packets
  // queued per tile, which outlast the window, and the lowest rate allowed
  localparam int OFFSET_TRIALS    = 16;
  localparam int OFFSET_SETTLE    = 400;
  localparam int OFFSET_WINDOW    = 2000;
  localparam int OFFSET_LIMIT     = 900;

  // Starved VC case: cycles before and of the measured window, packets
  // queued on each loaded VC of a tile, which outlast the window, and the
  // lowest share of its rate alone that a loaded VC may keep
  localparam int STARVED_SETTLE   = 300;
  localparam int STARVED_WINDOW   = 2000;
  localparam int STARVED_PACKETS  = 120;
  localparam int STARVED_RATIO    = 950;

  // Cycles from a lone packet's header on the link to the return given back
  // around its refusal. Its decision falls 7 cycles after the header.
  localparam int REFUSAL_OFFSET_FIRST = 2;
  localparam int REFUSAL_OFFSET_LAST  = 12;

  // Waiting count reset: ports of each packet, and cycles to use up the
  // credit of every port and VC of a tile's column
  localparam int WAITING_PORTS = 5;
  localparam int WAITING_FILL  = 500;

  localparam int KIND_GOOD        = 0;
  localparam int KIND_BAD_CRC     = 1;
  localparam int KIND_ZERO_BITMAP = 2;
  localparam int KIND_ZERO_LENGTH = 3;

  localparam int ALLOW_DONE      = 1 << RING_DONE;
  localparam int ALLOW_NOT_READY = 1 << RING_NOT_READY;
  localparam int ALLOW_BUSY      = 1 << RING_BUSY;
  localparam int ALLOW_ERROR     = 1 << RING_ERROR;

  // Packet as the link sender holds it
  typedef struct packed {
    logic [127:0] flit2;
    logic [127:0] flit1;
    logic [127:0] flit0;
    logic [1:0]   frame_length;
    logic [31:0]  key;
  } link_packet_t;

  // Branch that a column must deliver
  typedef struct packed {
    logic [127:0] header;
    logic [31:0]  key;
    logic [31:0]  request;
    logic [5:0]   port;
    logic [1:0]   length;
  } branch_expect_t;

  // Request of one branch, kept in split order for its tile and VC
  typedef struct {
    int unsigned key;
    int          split_index;
    int          column;
    int          port;
    int          length;
    longint      present;
    longint      shown;
    longint      earliest_grant;
  } request_t;

  // Credit that a column receiver owes the block
  typedef struct packed {
    logic [63:0] release_cycle;
    logic [2:0]  port;
    logic [1:0]  vc;
  } credit_return_t;

  // Response frame seen on ring_out
  typedef struct packed {
    logic [23:0] frame;
    logic [63:0] ring_cycle;
  } ring_response_t;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  string  test_name;
  int     seed;
  real    clk_period_ns;
  real    ring_period_ns;
  real    ring_phase_ns;
  real    watchdog_ns;

  int     offset_settle;
  int     offset_window;
  int     link_gap_permille;
  int     flit_gap_max [TILES];
  bit     link_in_order;
  bit     link_interleave;
  bit     link_alternate;
  int     last_link_vc [TILES];
  int     ready_permille [COLUMNS];
  int     ready_period [COLUMNS];
  int     return_delay_min;
  int     return_delay_max;
  bit     starve_column [COLUMNS];
  bit     starve_active;
  bit     withhold [COLUMNS*8*VCS];
  longint release_at [COLUMNS*8*VCS];
  int     return_period [COLUMNS*8*VCS];
  real    ring_fast_ns;
  real    ring_load_ns;
  real    ring_table_ns;
  bit     check_latency;
  bit     check_tail_latency;
  bit     measure_active;
  longint measure_start;
  longint measure_end;
  bit     wait_limit_off;
  bit     progress_check_off;

  // Common start of held senders
  bit     start_armed;
  int     start_delay;
  int     start_vcs [2];
  int     start_offset [TILES];
  longint start_cycle;

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each run draws from streams of its own, seeded from its name and +seed,
  // and each stream serves one purpose. A packet added to one run therefore
  // moves neither another run nor the link and column timing of its own.
  localparam int STREAM_PACKETS  = 0;   // packet contents, bitmaps, VCs, lengths, kinds
  localparam int STREAM_SEQUENCE = 1;   // test choices, waits, ring addresses and data
  localparam int STREAM_LINKS    = 2;   // sender idle cycles, VC choice, flit gaps
  localparam int STREAM_COLUMNS  = 3;   // col_ready, credit return delays
  localparam int STREAM_RESETS   = 4;   // reset pin edges, inputs driven in reset
  localparam int STREAM_OFFSETS  = 5;   // start offsets of the virus run
  localparam int STREAMS         = 6;

  longint unsigned random_state [STREAMS];

  function automatic longint unsigned random_mix(input longint unsigned value);
    value = (value ^ (value >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    value = (value ^ (value >> 27)) * 64'h94D0_49BB_1331_11EB;
    return value ^ (value >> 31);
  endfunction

  function automatic void random_seed(input string name, input int number);
    longint unsigned hash;
    hash = 64'hCBF2_9CE4_8422_2325;
    for (int i = 0; i < name.len(); i++)
      hash = (hash ^ longint'(name[i])) * 64'h0000_0100_0000_01B3;
    hash = random_mix(hash ^ random_mix(longint'(number)));
    for (int s = 0; s < STREAMS; s++) begin
      random_state[s] = random_mix(hash + longint'(s + 1) * 64'h9E37_79B9_7F4A_7C15);
      if (random_state[s] == 0)
        random_state[s] = 1;
    end
  endfunction

  function automatic int unsigned random_word(input int stream);
    longint unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state[47:16];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_word(stream) % (high - low + 1));
  endfunction

  function automatic bit random_permille(input int stream, input int permille);
    return int'(random_word(stream) % 1000) < permille;
  endfunction

  function automatic logic [127:0] random_flit(input int stream);
    return {random_word(stream), random_word(stream), random_word(stream), random_word(stream)};
  endfunction

  function automatic logic [63:0] random_bitmap(input int stream);
    return {random_word(stream), random_word(stream)};
  endfunction

  function automatic logic [63:0] random_groups(input int stream, input int count);
    logic [63:0] bitmap;
    bitmap = '0;
    for (int i = 0; i < count; i++)
      bitmap[random_range(stream, 0, 63)] = 1'b1;
    return bitmap;
  endfunction

  // ==========================================================================
  // Clocks
  // ==========================================================================

  bit     clocks_go;
  bit     clk_stop;
  longint cycle = 0;
  longint ring_cycle = 0;

  initial begin
    clk = 1'b0;
    wait (clocks_go);
    forever begin
      #(clk_period_ns / 2.0);
      if (clk)
        clk = 1'b0;
      else if (!clk_stop)
        clk = 1'b1;
    end
  end

  initial begin
    ring_clk = 1'b0;
    wait (clocks_go);
    #(ring_phase_ns);
    forever begin
      #(ring_period_ns / 2.0);
      ring_clk = ~ring_clk;
    end
  end

  always @(posedge clk)
    cycle <= cycle + 1;

  always @(posedge ring_clk)
    ring_cycle <= ring_cycle + 1;

  // ==========================================================================
  // Failure
  // ==========================================================================

  bit failed;

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL %s (cycle %0d, %0.1f ns)", reason, cycle, $realtime);
      $finish;
    end
  endfunction

  // ==========================================================================
  // Scoreboard
  // ==========================================================================

  mcr_tile_registers tile_model [TILES];

  link_packet_t   send_queue [TILES*VCS][$];
  int             send_order [TILES][$];
  int             sent_in_packet [TILES*VCS];
  int             sender_vc [TILES];
  int             link_credits [TILES*VCS];
  int             packet_number [TILES];
  longint         link_flits [TILES];
  longint         link_credit_returns [TILES];
  longint         hold_until [TILES];
  longint         dropped_packets;

  branch_expect_t expect_queue [TILES*VCS*COLUMNS][$];
  link_packet_t   packet_store [int unsigned];
  longint         header_cycle [int unsigned];
  longint         tail_cycle [int unsigned];
  int             branches_left [int unsigned];
  longint         outstanding_branches;
  longint         delivered_branches;
  longint         delivered_by_sender [TILES*VCS];

  bit             column_in_packet [COLUMNS];
  branch_expect_t column_branch [COLUMNS];
  int             column_flit [COLUMNS];
  logic [1:0]     column_vc_current [COLUMNS];
  bit             column_stalled [COLUMNS];
  longint         column_shown [COLUMNS];
  logic [135:0]   column_stalled_value [COLUMNS];
  int             downstream_held [COLUMNS*8*VCS];
  credit_return_t return_queue [COLUMNS][$];
  longint         column_flits_by_tile [TILES];
  longint         column_flits_by_sender [TILES*VCS];
  longint         settled_first;
  longint         settled_end;
  longint         settled_flits_by_tile [TILES];
  longint         span_first;
  longint         span_end;
  int             span_flits [];
  longint         escape_branches_on_starved;
  longint         last_progress_cycle;

  bit             trace_columns;
  bit             trace_links;
  int             trace_waits;
  int             poison_tile;
  int unsigned    poison_key;
  int             latency_worst;
  int             latency_samples;

  // Request waits
  request_t       request_queue [TILES*VCS][$];
  int unsigned    request_base [TILES*VCS];
  int unsigned    request_next [TILES*VCS];
  longint         last_grant_earliest [TILES*VCS];
  longint         return_log [COLUMNS*8*VCS][$];
  longint         grant_log [COLUMNS*8*VCS][$];
  longint         grant_flits [COLUMNS*8*VCS][$];
  longint         column_history [COLUMNS][$];
  longint         column_arrival [COLUMNS];
  longint         column_last_take [COLUMNS];
  longint         stall_first [COLUMNS][$];
  longint         stall_last [COLUMNS][$];
  bit             wait_exempt [TILES*VCS];
  bit             first_shown_armed [TILES*VCS];
  longint         first_shown [TILES*VCS];
  int             wait_longest;
  int             wait_stalled_longest;
  int             wait_exempt_longest;
  int             case_wait_longest;
  longint         waits_measured;
  longint         waits_stalled;
  longint         waits_exempt;
  longint         waits_over;

  // Branch headers of each tile in the order shown
  bit             shown_log_on;
  longint         shown_log_cycle [TILES][$];
  int             shown_log_vc [TILES][$];

  function automatic int sender_index(input int tile, input int vc);
    return tile * VCS + vc;
  endfunction

  function automatic int expect_index(input int tile, input int vc, input int column);
    return (tile * VCS + vc) * COLUMNS + column;
  endfunction

  function automatic int held_index(input int column, input int port, input int vc);
    return (column * 8 + port) * VCS + vc;
  endfunction

  // Header fields 111:66 carry the source tile, the VC and a packet number
  function automatic int unsigned packet_key(input int tile, input int number);
    return (tile << 20) | (number & 32'hFFFFF);
  endfunction

  function automatic int unsigned header_key(input logic [127:0] header);
    return packet_key(int'(header[68:66]), int'(header[90:71]));
  endfunction

  function automatic link_packet_t build_packet(input int tile, input int vc, input logic [63:0] bitmap,
                                                input int length, input int kind, input bit inverting);
    link_packet_t packet;
    logic [45:0]  fields;
    logic [127:0] header;
    int           number;
    number = packet_number[tile];
    packet_number[tile] = (packet_number[tile] + 1) & 32'hFFFFF;
    fields = {random_word(STREAM_PACKETS), 14'h0};
    fields[2:0]   = tile[2:0];
    fields[4:3]   = vc[1:0];
    fields[24:5]  = number[19:0];
    if (kind == KIND_ZERO_BITMAP)
      bitmap = '0;
    header = make_header(bitmap, (kind == KIND_ZERO_LENGTH) ? 0 : length, fields);
    if (kind == KIND_BAD_CRC)
      header[127:112] = header[127:112] ^ (16'h0001 << random_range(STREAM_PACKETS, 0, 15));
    packet.flit0 = header;
    if (inverting) begin
      packet.flit1 = ~header;
      packet.flit2 = header;
    end else begin
      packet.flit1 = random_flit(STREAM_PACKETS);
      packet.flit2 = random_flit(STREAM_PACKETS);
    end
    packet.frame_length = length[1:0];
    packet.key = packet_key(tile, number);
    return packet;
  endfunction

  // A sender's queues, with the order of its packets across VCs
  function automatic void push_packet(input int tile, input int vc, input link_packet_t packet);
    send_queue[sender_index(tile, vc)].push_back(packet);
    send_order[tile].push_back(vc);
  endfunction

  function automatic void forget_order(input int tile, input int vc, input bit newest);
    int found;
    found = -1;
    foreach (send_order[tile][i])
      if (send_order[tile][i] == vc && (newest || found < 0))
        found = i;
    if (found >= 0)
      send_order[tile].delete(found);
  endfunction

  function automatic void queue_packet(input int tile, input int vc, input logic [63:0] bitmap,
                                       input int length, input int kind, input bit inverting);
    push_packet(tile, vc, build_packet(tile, vc, bitmap, length, kind, inverting));
  endfunction

  // Expected branches of a header as it leaves the link sender
  function automatic void register_packet(input int tile, input int vc, input link_packet_t packet);
    header_check_t  check;
    branch_t        branches [$];
    branch_expect_t branch;
    check = header_check(packet.flit0);
    if (check != HEADER_GOOD) begin
      tile_model[tile].count_header(check);
      dropped_packets++;
      return;
    end
    split(packet.flit0[63:0], tile_model[tile], vc, branches);
    packet_store[packet.key] = packet;
    header_cycle[packet.key] = cycle;
    branches_left[packet.key] = branches.size();
    foreach (branches[i]) begin
      branch.header  = header_rewrite(packet.flit0, branches[i].subset);
      branch.key     = packet.key;
      branch.request = request_next[sender_index(tile, vc)];
      branch.port    = branches[i].port;
      branch.length  = packet.frame_length;
      expect_queue[expect_index(tile, vc, port_column(int'(branches[i].port)))].push_back(branch);
      outstanding_branches++;
      request_add(tile, vc, packet.key, i, int'(branches[i].port), int'(packet.frame_length));
    end
  endfunction

  // ==========================================================================
  // Request waits
  // ==========================================================================

  // A request waits from the cycle in which it is at the head of its queue
  // with credit and room to the decision that grants it. The bench sees only
  // the pins, so it takes the latest cycle in which the decision can have
  // been made and the earliest in which the wait can have begun, and the
  // estimate is never below the true wait.
  function automatic void request_add(input int tile, input int vc, input int unsigned key, input int split_index,
                                      input int port, input int length);
    request_t request;
    request.key            = key;
    request.split_index    = split_index;
    request.column         = port_column(port);
    request.port           = port_in_column(port);
    request.length         = length;
    request.present        = -1;
    request.shown          = -1;
    request.earliest_grant = LONG_AGO;
    request_queue[sender_index(tile, vc)].push_back(request);
    request_next[sender_index(tile, vc)]++;
  endfunction

  // Branches are split one a cycle at most, from the cycle after the tail
  function automatic void request_tail(input int tile, input int vc, input int unsigned key, input longint tail);
    int index;
    index = sender_index(tile, vc);
    for (int i = request_queue[index].size() - 1; i >= 0; i--) begin
      if (request_queue[index][i].key != key)
        break;
      request_queue[index][i].present = tail + TAIL_TO_QUEUE + request_queue[index][i].split_index;
    end
  endfunction

  // Returns and shown grants of a port and VC up to a cycle. Both logs are
  // in time order.
  function automatic int returns_until(input int held, input longint last);
    int low;
    int high;
    int middle;
    low = 0;
    high = return_log[held].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (return_log[held][middle] <= last)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  function automatic int grants_until(input int held, input longint last);
    int low;
    int high;
    int middle;
    low = 0;
    high = grant_log[held].size();
    while (low < high) begin
      middle = (low + high) / 2;
      if (grant_log[held][middle] <= last)
        low = middle + 1;
      else
        high = middle;
    end
    return low;
  endfunction

  // The count of a port and VC from first_cycle to last_cycle: the first
  // cycle in which it can cover the length, and the cycles after that in
  // which it surely cannot. A grant is counted only once its header is on
  // the column bus, so the count is never below the block's.
  function automatic void credit_scan(input int held, input int length, input longint first_cycle,
                                      input longint last_cycle, output longint start, output longint without);
    int     returns;
    int     grants;
    longint flits;
    longint next;
    longint at;
    bit     covered;
    start = last_cycle + 1;
    without = 0;
    at = first_cycle;
    returns = returns_until(held, at - 1);
    grants = grants_until(held, at + GRANT_TO_COLUMN - 1);
    while (at <= last_cycle) begin
      flits = (grants == 0) ? 0 : grant_flits[held][grants - 1];
      covered = CREDIT_INIT + returns - flits >= length;
      if (covered && start > last_cycle)
        start = at;
      next = last_cycle + 1;
      if (returns < return_log[held].size() && return_log[held][returns] + 1 < next)
        next = return_log[held][returns] + 1;
      if (grants < grant_log[held].size() && grant_log[held][grants] - GRANT_TO_COLUMN + 1 < next)
        next = grant_log[held][grants] - GRANT_TO_COLUMN + 1;
      if (!covered && start <= last_cycle)
        without += next - at;
      at = next;
      while (returns < return_log[held].size() && return_log[held][returns] + 1 <= at)
        returns++;
      while (grants < grant_log[held].size() && grant_log[held][grants] - GRANT_TO_COLUMN + 1 <= at)
        grants++;
    end
  endfunction

  // Any cycle from first_cycle to last_cycle in which the column held a flit
  // with col_ready low
  function automatic bit column_held(input int column, input longint first_cycle, input longint last_cycle);
    for (int i = stall_last[column].size() - 1; i >= 0; i--) begin
      if (stall_last[column][i] < first_cycle)
        return 1'b0;
      if (stall_first[column][i] <= last_cycle)
        return 1'b1;
    end
    return 1'b0;
  endfunction

  // A branch header on the column bus, at the column input in cycle arrival
  // at the earliest. At the decision the flits ahead of it that had not yet
  // entered the column output register fitted in the buffer beside it, so
  // the flit COLUMN_DEPTH + 1 - length places ahead was shown no later than
  // the decision.
  function automatic void request_shown(input int tile, input int vc, input branch_expect_t branch,
                                        input int column, input longint shown, input longint arrival);
    int     index;
    int     position;
    int     ahead;
    int     held;
    longint earliest;
    index = sender_index(tile, vc);
    position = int'(branch.request - request_base[index]);
    if (position < 0 || position >= request_queue[index].size()) begin
      fail($sformatf("tile %0d VC %0d: branch of packet %h has no request", tile, vc, branch.key));
      return;
    end
    earliest = arrival - (GRANT_TO_COLUMN - 1);
    ahead = COLUMN_DEPTH + 1 - int'(branch.length);
    if (column_history[column].size() >= ahead && column_history[column][column_history[column].size() - ahead] > earliest)
      earliest = column_history[column][column_history[column].size() - ahead];
    request_queue[index][position].shown = shown;
    request_queue[index][position].earliest_grant = earliest;
    if (first_shown_armed[index]) begin
      first_shown[index] = shown;
      first_shown_armed[index] = 1'b0;
    end
    if (shown_log_on) begin
      shown_log_cycle[tile].push_back(shown);
      shown_log_vc[tile].push_back(vc);
    end
    held = held_index(column, int'(branch.port[2:0]), vc);
    grant_log[held].push_back(shown);
    grant_flits[held].push_back(((grant_flits[held].size() == 0) ? 0 : grant_flits[held][$]) + branch.length);
    requests_settle(tile, vc);
  endfunction

  // Requests of one tile and VC are granted in split order, so each wait is
  // settled once the request ahead of it is shown
  function automatic void requests_settle(input int tile, input int vc);
    request_t request;
    int       index;
    longint   start;
    longint   grant;
    longint   head;
    longint   earliest;
    longint   without;
    int       waited;
    bit       held;
    index = sender_index(tile, vc);
    while (request_queue[index].size() != 0 && request_queue[index][0].shown >= 0) begin
      request = request_queue[index].pop_front();
      request_base[index]++;
      if (request.present < 0) begin
        fail($sformatf("tile %0d VC %0d: branch shown before its tail was sent", tile, vc));
        return;
      end

      // Present and at the head, then with credit
      head = request.present;
      if (last_grant_earliest[index] + 1 > head)
        head = last_grant_earliest[index] + 1;
      start = head;
      // Cycles in which the credit was downstream are not counted
      grant = request.shown - GRANT_TO_COLUMN;
      credit_scan(held_index(request.column, request.port, vc), request.length, start, grant, start, without);
      if (start > grant) begin
        fail($sformatf("tile %0d VC %0d: branch to port %0d granted without credit in the bench's count",
                       tile, vc, 8 * request.column + request.port));
        return;
      end
      waited = int'(grant - start - without);

      // Earliest decision, which bounds the next request's start
      earliest = request.earliest_grant;
      if (request.present + 1 > earliest)
        earliest = request.present + 1;
      if (last_grant_earliest[index] + 1 > earliest)
        earliest = last_grant_earliest[index] + 1;
      last_grant_earliest[index] = earliest;

      held = column_held(request.column, start, request.shown);
      if (trace_waits > 0 && (waited >= trace_waits || wait_exempt[index]))
        $display("%0d wait tile %0d VC %0d port %0d length %0d: present %0d, head %0d, credit %0d, decision %0d to %0d, %0d cycles without credit, %0d counted, col_ready low %0d",
                 cycle, tile, vc, 8 * request.column + request.port, request.length, request.present, head,
                 start, earliest, grant, without, waited, held);
      if (wait_exempt[index]) begin
        waits_exempt++;
        if (grant - head > wait_exempt_longest)
          wait_exempt_longest = int'(grant - head);
      end else if (held) begin
        waits_stalled++;
        if (waited > wait_stalled_longest)
          wait_stalled_longest = waited;
      end else begin
        waits_measured++;
        if (waited > wait_longest)
          wait_longest = waited;
        if (waited > case_wait_longest)
          case_wait_longest = waited;
        if (waited > WAIT_LIMIT) begin
          if (waits_over == 0)
            $display("tile %0d VC %0d: branch to port %0d waited %0d cycles from cycle %0d, the limit is %0d (cycle %0d)",
                     tile, vc, 8 * request.column + request.port, waited, start, WAIT_LIMIT, cycle);
          waits_over++;
        end
      end
    end
  endfunction

  function automatic void requests_clear();
    for (int i = 0; i < TILES * VCS; i++) begin
      request_queue[i] = {};
      request_base[i] = request_next[i];
      last_grant_earliest[i] = LONG_AGO;
    end
    for (int i = 0; i < COLUMNS * 8 * VCS; i++) begin
      return_log[i] = {};
      grant_log[i] = {};
      grant_flits[i] = {};
    end
    for (int c = 0; c < COLUMNS; c++) begin
      column_history[c] = {};
      column_arrival[c] = LONG_AGO;
      column_last_take[c] = LONG_AGO;
      stall_first[c] = {};
      stall_last[c] = {};
    end
  endfunction

  function automatic void scoreboard_clear();
    foreach (expect_queue[i])
      expect_queue[i] = {};
    packet_store.delete();
    header_cycle.delete();
    tail_cycle.delete();
    branches_left.delete();
    outstanding_branches = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      column_in_packet[c] = 1'b0;
      column_stalled[c] = 1'b0;
      return_queue[c] = {};
    end
    foreach (downstream_held[i])
      downstream_held[i] = 0;
    for (int t = 0; t < TILES; t++) begin
      sender_vc[t] = -1;
      hold_until[t] = 0;
      for (int v = 0; v < VCS; v++) begin
        if (sent_in_packet[sender_index(t, v)] != 0) begin
          void'(send_queue[sender_index(t, v)].pop_front());
          forget_order(t, v, 1'b0);
        end
        sent_in_packet[sender_index(t, v)] = 0;
        link_credits[sender_index(t, v)] = 0;
      end
      tile_model[t].reset();
    end
    requests_clear();
  endfunction

  // Packets not yet begun are dropped from the senders
  function automatic void senders_clear();
    for (int t = 0; t < TILES; t++) begin
      send_order[t] = {};
      for (int v = 0; v < VCS; v++)
        send_queue[sender_index(t, v)] = {};
    end
  endfunction

  // ==========================================================================
  // Core side: link senders, column receivers, credit returns
  // ==========================================================================

  bit     bench_running;
  bit     core_reset_active;
  longint core_reset_fall;
  longint core_reset_rise;
  real    core_reset_fall_ns;
  bit     junk_enable;
  bit     await_first_credit;

  function automatic void drive_junk();
    for (int t = 0; t < TILES; t++) begin
      link_valid[t] = random_permille(STREAM_RESETS, 500);
      link_head[t] = random_word(STREAM_RESETS) % 2;
      link_tail[t] = random_word(STREAM_RESETS) % 2;
      link_vc[2*t +: 2] = random_word(STREAM_RESETS) % 4;
      link_flit[128*t +: 128] = random_flit(STREAM_RESETS);
    end
    for (int c = 0; c < COLUMNS; c++) begin
      credit_valid[c] = random_permille(STREAM_RESETS, 500);
      credit_port[3*c +: 3] = random_word(STREAM_RESETS) % 8;
      credit_vc[2*c +: 2] = random_word(STREAM_RESETS) % 4;
    end
  endfunction

  function automatic void column_take(input int c, input logic [135:0] value, input int unsigned delay);
    logic         head;
    logic         tail;
    logic [2:0]   port;
    logic [1:0]   vc;
    logic [127:0] data;
    logic         poison;
    int           tile;
    int           queue;
    int           held;
    int           span_index;
    logic [127:0] expected;
    link_packet_t packet;
    credit_return_t credit;
    longint       arrival;
    {head, tail, port, vc, data} = {value[135:134], value[132:0]};

    // Arrival at the column input, exact when the column output register was
    // free in the cycle before the flit was shown, and otherwise after the
    // flit ahead of it
    if (column_shown[c] - 1 > column_last_take[c])
      arrival = column_shown[c] - 1;
    else
      arrival = column_arrival[c] + 1;
    column_arrival[c] = arrival;
    column_last_take[c] = cycle;

    poison = value[133];
    if (poison !== 1'b0 && (column_in_packet[c] || head !== 1'b1 || poison_tile < 0))
      fail($sformatf("column %0d: col_poison set on a flit without an uncorrectable error", c));

    held = held_index(c, int'(port), int'(vc));
    downstream_held[held]++;
    if (downstream_held[held] > CREDIT_INIT)
      fail($sformatf("column %0d port %0d VC %0d holds %0d flits downstream", c, port, vc, downstream_held[held]));
    credit.release_cycle = cycle + return_delay_min + delay % (return_delay_max - return_delay_min + 1);
    credit.port = port;
    credit.vc = vc;
    return_queue[c].push_back(credit);
    last_progress_cycle = cycle;

    if (!column_in_packet[c]) begin
      if (head !== 1'b1)
        fail($sformatf("column %0d: flit without a header", c));
      // A poisoned header's stored fields are not trusted, so its source
      // comes from the one tile that has an uncorrectable error armed
      tile = poison ? poison_tile : int'(data[68:66]);
      if (!poison && data[70:69] !== vc)
        fail($sformatf("column %0d: col_vc %0d for a packet of VC %0d", c, vc, data[70:69]));
      queue = expect_index(tile, int'(vc), c);
      if (expect_queue[queue].size() == 0)
        fail($sformatf("column %0d: unexpected branch from tile %0d VC %0d (header %h)", c, tile, vc, data));
      column_branch[c] = expect_queue[queue].pop_front();
      request_shown(tile, int'(vc), column_branch[c], c, column_shown[c], arrival);
      if (poison != (column_branch[c].key == poison_key))
        fail($sformatf("column %0d: col_poison %0d on a branch of packet %h", c, poison, column_branch[c].key));
      if (!poison && data !== column_branch[c].header)
        fail($sformatf("column %0d: branch header from tile %0d VC %0d is %h, expected %h",
                       c, tile, vc, data, column_branch[c].header));
      if (port !== column_branch[c].port[2:0])
        fail($sformatf("column %0d: col_port %0d, expected %0d", c, port, column_branch[c].port[2:0]));
      if (!tail_cycle.exists(column_branch[c].key))
        fail($sformatf("column %0d: branch of packet %h before its tail was sent", c, column_branch[c].key));
      else if (column_shown[c] < tail_cycle[column_branch[c].key] + TAIL_TO_COLUMN)
        fail($sformatf("column %0d: branch of packet %h on the bus %0d cycles after its tail, expected %0d at least",
                       c, column_branch[c].key, column_shown[c] - tail_cycle[column_branch[c].key], TAIL_TO_COLUMN));
      if (header_cycle.exists(column_branch[c].key)) begin
        if (check_latency) begin
          int latency;
          int length;
          length = int'(column_branch[c].length);
          if (tail_cycle[column_branch[c].key] != header_cycle[column_branch[c].key] + length - 1)
            fail($sformatf("latency packet %h was not sent on consecutive cycles", column_branch[c].key));
          latency = int'(column_shown[c] - header_cycle[column_branch[c].key]);
          if (latency != length + LATENCY_AFTER_LENGTH)
            fail($sformatf("first branch of a %0d-flit packet of tile %0d left after %0d cycles, the idle block takes %0d",
                           length, tile, latency, length + LATENCY_AFTER_LENGTH));
          if (latency > latency_worst)
            latency_worst = latency;
          latency_samples++;
        end
        if (check_tail_latency && column_shown[c] - tail_cycle[column_branch[c].key] != TAIL_TO_COLUMN)
          fail($sformatf("column %0d: first branch of packet %h left %0d cycles after its tail, the idle block takes %0d",
                         c, column_branch[c].key, column_shown[c] - tail_cycle[column_branch[c].key], TAIL_TO_COLUMN));
        header_cycle.delete(column_branch[c].key);
      end
      column_vc_current[c] = vc;
      column_flit[c] = 1;
      column_in_packet[c] = 1'b1;
    end else begin
      if (head !== 1'b0)
        fail($sformatf("column %0d: header inside a packet", c));
      if (port !== column_branch[c].port[2:0] || vc !== column_vc_current[c])
        fail($sformatf("column %0d: col_port or col_vc changed inside a packet", c));
      packet = packet_store[column_branch[c].key];
      expected = (column_flit[c] == 1) ? packet.flit1 : packet.flit2;
      if (data !== expected)
        fail($sformatf("column %0d: payload flit %0d of packet %h is %h, expected %h",
                       c, column_flit[c], column_branch[c].key, data, expected));
      column_flit[c]++;
    end

    column_history[c].push_back(column_shown[c]);
    if (column_history[c].size() > COLUMN_DEPTH)
      void'(column_history[c].pop_front());

    tile = int'(column_branch[c].key >> 20);
    if (trace_columns)
      $display("%0d column %0d tile %0d VC %0d port %0d flit %0d%s", cycle, c, tile, vc, port, column_flit[c] - 1,
               head ? " head" : "");
    if (measure_active) begin
      column_flits_by_tile[tile]++;
      column_flits_by_sender[sender_index(tile, int'(vc))]++;
    end
    if (cycle >= settled_first && cycle < settled_end)
      settled_flits_by_tile[tile]++;
    if (cycle >= span_first && cycle < span_end) begin
      span_index = tile * int'(span_end - span_first) + int'(cycle - span_first);
      span_flits[span_index] = span_flits[span_index] + 1;
    end

    if (column_flit[c] == int'(column_branch[c].length)) begin
      if (tail !== 1'b1)
        fail($sformatf("column %0d: no tail on flit %0d of a %0d-flit branch", c, column_flit[c], column_branch[c].length));
      column_in_packet[c] = 1'b0;
      outstanding_branches--;
      delivered_branches++;
      delivered_by_sender[sender_index(int'(column_branch[c].key >> 20), int'(column_vc_current[c]))]++;
      if (starve_active && starve_column[c] && column_vc_current[c] >= 2)
        escape_branches_on_starved++;
      branches_left[column_branch[c].key]--;
      if (branches_left[column_branch[c].key] == 0) begin
        branches_left.delete(column_branch[c].key);
        packet_store.delete(column_branch[c].key);
        tail_cycle.delete(column_branch[c].key);
      end
    end else if (tail !== 1'b0) begin
      fail($sformatf("column %0d: tail on flit %0d of a %0d-flit branch", c, column_flit[c], column_branch[c].length));
    end
  endfunction

  function automatic void column_step(input int c);
    logic [135:0] value;
    bit           ready;
    int unsigned  delay;
    value = {col_head[c], col_tail[c], col_poison[c], col_port[3*c +: 3], col_vc[2*c +: 2], col_data[128*c +: 128]};
    if ($isunknown(col_valid[c]))
      fail($sformatf("column %0d: col_valid unknown", c));
    if (column_stalled[c]) begin
      if (col_valid[c] !== 1'b1)
        fail($sformatf("column %0d: col_valid fell while col_ready was low", c));
      if (value !== column_stalled_value[c])
        fail($sformatf("column %0d: flit changed while col_ready was low", c));
    end else if (col_valid[c] === 1'b1) begin
      column_shown[c] = cycle;
    end

    // The rest of a packet arrives on consecutive cycles behind its header,
    // so the column never runs dry inside a packet
    if (column_in_packet[c] && col_valid[c] !== 1'b1)
      fail($sformatf("column %0d: col_valid low inside a packet of tile %0d, flit %0d of %0d", c,
                     column_branch[c].key >> 20, column_flit[c], column_branch[c].length));
    ready = random_permille(STREAM_COLUMNS, ready_permille[c]);
    delay = random_word(STREAM_COLUMNS);
    if (ready_period[c] > 0)
      ready = (cycle % ready_period[c]) == 0;
    col_ready[c] = ready;
    column_stalled[c] = col_valid[c] && !ready;
    column_stalled_value[c] = value;
    if (column_stalled[c]) begin
      if (stall_last[c].size() != 0 && stall_last[c][$] == cycle - 1)
        stall_last[c][$] = cycle;
      else begin
        stall_first[c].push_back(cycle);
        stall_last[c].push_back(cycle);
      end
    end
    if (col_valid[c] && ready)
      column_take(c, value, delay);
  endfunction

  int inject_return_column;
  int inject_return_port;
  int inject_return_vc;

  function automatic void return_step(input int c);
    credit_return_t credit;
    int             held;
    bit             released;
    credit_valid[c] = 1'b0;
    if (c == inject_return_column) begin
      credit_valid[c] = 1'b1;
      credit_port[3*c +: 3] = 3'(inject_return_port);
      credit_vc[2*c +: 2] = 2'(inject_return_vc);
      inject_return_column = -1;
      return;
    end
    for (int i = 0; i < return_queue[c].size(); i++) begin
      credit = return_queue[c][i];
      held = held_index(c, int'(credit.port), int'(credit.vc));
      released = release_at[held] >= 0 && cycle >= release_at[held];
      if (credit.release_cycle <= cycle && !(starve_active && starve_column[c] && credit.vc < 2) &&
          (!withhold[held] || released) && (return_period[held] == 0 || cycle % return_period[held] == 0)) begin
        credit_valid[c] = 1'b1;
        credit_port[3*c +: 3] = credit.port;
        credit_vc[2*c +: 2] = credit.vc;
        downstream_held[held]--;
        return_log[held].push_back(cycle);
        if (withhold[held])
          release_at[held] = -1;
        return_queue[c].delete(i);
        break;
      end
    end
  endfunction

  function automatic void sender_step(input int t);
    int           candidates [$];
    int           vc;
    int           index;
    int           position;
    link_packet_t packet;
    logic [127:0] flit;
    bit           idle;
    int unsigned  pick;
    int unsigned  spacing;

    // Drawn in every cycle, used or not, so that the link timing does not
    // depend on the packets
    idle = random_permille(STREAM_LINKS, link_gap_permille);
    pick = random_word(STREAM_LINKS);
    spacing = random_word(STREAM_LINKS);

    link_valid[t] = 1'b0;
    link_head[t] = 1'b0;
    link_tail[t] = 1'b0;
    for (int v = 0; v < VCS; v++) begin
      if (link_credit[4*t + v] === 1'b1) begin
        link_credits[sender_index(t, v)]++;
        link_credit_returns[t]++;
        last_progress_cycle = cycle;
        if (link_credits[sender_index(t, v)] > LINK_CREDITS)
          fail($sformatf("tile %0d VC %0d returned more than %0d link credits", t, v, LINK_CREDITS));
      end else if (link_credit[4*t + v] !== 1'b0) begin
        fail($sformatf("tile %0d: link_credit unknown", t));
      end
    end

    if (cycle < hold_until[t])
      return;
    for (int v = 0; v < VCS; v++) begin
      index = sender_index(t, v);
      if (send_queue[index].size() != 0 && link_credits[index] > 0)
        if (link_interleave || sender_vc[t] < 0 || sender_vc[t] == v)
          if (!link_in_order || sender_vc[t] >= 0 || v == send_order[t][0])
            candidates.push_back(v);
    end
    if (candidates.size() == 0 || idle)
      return;

    vc = candidates[pick % candidates.size()];
    if (link_alternate)
      foreach (candidates[i])
        if ((candidates[i] - last_link_vc[t] + VCS - 1) % VCS < (vc - last_link_vc[t] + VCS - 1) % VCS)
          vc = candidates[i];
    last_link_vc[t] = vc;
    index = sender_index(t, vc);
    packet = send_queue[index][0];
    position = sent_in_packet[index];
    flit = (position == 0) ? packet.flit0 : (position == 1) ? packet.flit1 : packet.flit2;
    link_valid[t] = 1'b1;
    link_head[t] = (position == 0);
    link_tail[t] = (position == int'(packet.frame_length) - 1);
    link_vc[2*t +: 2] = vc[1:0];
    link_flit[128*t +: 128] = flit;
    if (trace_links)
      $display("%0d link %0d VC %0d flit %0d credits %0d", cycle, t, vc, position, link_credits[index]);
    link_credits[index]--;
    link_flits[t]++;
    last_progress_cycle = cycle;
    if (position == 0)
      register_packet(t, vc, packet);
    if (position == int'(packet.frame_length) - 1 && branches_left.exists(packet.key)) begin
      tail_cycle[packet.key] = cycle;
      request_tail(t, vc, packet.key, cycle);
    end
    if (position == int'(packet.frame_length) - 1) begin
      void'(send_queue[index].pop_front());
      forget_order(t, vc, 1'b0);
      sent_in_packet[index] = 0;
      sender_vc[t] = -1;
    end else begin
      sent_in_packet[index] = position + 1;
      sender_vc[t] = vc;
      if (flit_gap_max[t] > 0)
        hold_until[t] = cycle + 2 + int'(spacing % flit_gap_max[t]);
    end
  endfunction

  // Held senders start start_delay cycles after the cycle in which the last
  // of their credits on the start VCs is on link_credit, each later by its
  // own offset. A sender may spend a credit in the cycle of its pulse, so
  // this runs ahead of the senders and counts the pulses of the cycle.
  function automatic void start_step();
    for (int t = 0; t < TILES; t++)
      foreach (start_vcs[i])
        if (link_credits[sender_index(t, start_vcs[i])] + int'(link_credit[4*t + start_vcs[i]] === 1'b1) !=
            LINK_CREDITS)
          return;
    start_cycle = cycle + start_delay;
    for (int t = 0; t < TILES; t++)
      hold_until[t] = start_cycle + start_offset[t];
    start_armed = 1'b0;
  endfunction

  function automatic void core_step();
    longint low_cycles;
    if (failed)
      return;
    if (core_reset_active) begin
      // Neighbours are held in reset with the block
      low_cycles = cycle - core_reset_fall;
      for (int t = 0; t < TILES; t++)
        link_valid[t] = 1'b0;
      credit_valid = '0;
      col_ready = 8'(random_word(STREAM_RESETS));
      if (junk_enable && low_cycles >= 8 && low_cycles < CORE_RESET_CYCLES - 8)
        drive_junk();
      if (low_cycles >= 16) begin
        if (col_valid !== '0)
          fail("col_valid high while rst_n is low");
        if (link_credit !== '0)
          fail("link_credit high while rst_n is low");
      end
      return;
    end

    if (await_first_credit && link_credit !== '0) begin
      await_first_credit = 1'b0;
      if (cycle - core_reset_rise < 4 || cycle - core_reset_rise > 16)
        fail($sformatf("first link credits came %0d cycles after rst_n rose", cycle - core_reset_rise));
    end
    if (await_first_credit && cycle - core_reset_rise > 16)
      fail("no link credits within 16 cycles of rst_n rising");

    if (start_armed)
      start_step();
    for (int t = 0; t < TILES; t++)
      sender_step(t);
    for (int c = 0; c < COLUMNS; c++)
      column_step(c);
    for (int c = 0; c < COLUMNS; c++)
      return_step(c);

    if (outstanding_branches != 0 && !starve_active && !progress_check_off && cycle - last_progress_cycle > 4000)
      fail($sformatf("no progress for 4000 cycles with %0d branches outstanding", outstanding_branches));
  endfunction

  always @(negedge clk)
    if (bench_running)
      core_step();

  // ==========================================================================
  // Ring outside: command driver and response monitor
  // ==========================================================================

  logic [8:0]     ring_tx_queue [$];
  ring_response_t ring_rx_queue [$];
  logic [7:0]     ring_rx_bytes [3];
  int             ring_rx_count;
  bit             ring_seq;
  bit             ring_checks_on;
  longint         ring_first_byte_cycle;

  function automatic void ring_step();
    ring_response_t response;
    if (failed)
      return;
    if (ring_checks_on) begin
      if (ring_out_valid === 1'b1) begin
        if (ring_rx_count == 3)
          fail("ring_out frame longer than three bytes");
        else begin
          if (ring_rx_count == 0 && ring_out_data[7] !== 1'b1)
            fail($sformatf("ring_out carries a command byte %h", ring_out_data));
          ring_rx_bytes[ring_rx_count] = ring_out_data;
          ring_rx_count++;
        end
      end else begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid unknown");
        if (ring_rx_count == 3) begin
          response.frame = {ring_rx_bytes[0], ring_rx_bytes[1], ring_rx_bytes[2]};
          response.ring_cycle = ring_cycle;
          ring_rx_queue.push_back(response);
        end else if (ring_rx_count != 0 && ring_rst_n) begin
          fail($sformatf("ring_out frame of %0d bytes", ring_rx_count));
        end
        ring_rx_count = 0;
      end
    end
    if (ring_tx_queue.size() != 0) begin
      {ring_in_valid, ring_in_data} = ring_tx_queue.pop_front();
    end else begin
      ring_in_valid = 1'b0;
      ring_in_data = 8'h00;
    end
  endfunction

  always @(negedge ring_clk)
    if (bench_running)
      ring_step();

  task automatic ring_wait_cycles(input int count);
    repeat (count)
      @(negedge ring_clk);
  endtask

  task automatic clk_wait_cycles(input int count);
    repeat (count)
      @(negedge clk);
  endtask

  // Command frame, sent from the next ring cycle on
  task automatic ring_send(input int hop, input bit write, input logic [7:0] address, input logic [7:0] data,
                           output bit seq);
    seq = ring_seq;
    ring_seq = !ring_seq;
    ring_first_byte_cycle = ring_cycle + 1;
    ring_tx_queue.push_back({1'b1, ring_command_byte0(seq, write, hop)});
    ring_tx_queue.push_back({1'b1, address});
    ring_tx_queue.push_back({1'b1, data});
    ring_tx_queue.push_back(9'h000);
  endtask

  task automatic ring_wait_response(input int limit, output bit got, output ring_response_t response);
    int waited;
    waited = 0;
    got = 1'b0;
    while (ring_rx_queue.size() == 0 && waited < limit) begin
      @(negedge ring_clk);
      waited++;
    end
    if (ring_rx_queue.size() != 0) begin
      response = ring_rx_queue.pop_front();
      got = 1'b1;
    end
  endtask

  logic [7:0] agent_overflow_expected;
  int         agent_timeouts_expected;

  // Field checks on a response to a command of hop count hop
  function automatic int ring_check(input ring_response_t response, input int hop, input bit write,
                                    input logic [7:0] address, input logic [7:0] data, input bit seq,
                                    input int allowed);
    logic [7:0] byte0;
    logic [7:0] value;
    logic [7:0] expected;
    int         status;
    int         node;
    byte0 = response.frame[23:16];
    value = response.frame[7:0];
    status = ring_status(byte0);
    node = ring_node(byte0);
    if (ring_sequence(byte0) !== seq)
      fail($sformatf("ring response %h carries sequence bit %0d, the command had %0d", response.frame, !seq, seq));
    if (response.frame[15:8] !== address)
      fail($sformatf("ring response %h for address %h", response.frame, address));
    if (((allowed >> status) & 1) == 0)
      fail($sformatf("ring response %h to hop %0d address %h has status %0d", response.frame, hop, address, status));
    if ((status == RING_DONE || status == RING_NOT_READY) && node != hop)
      fail($sformatf("ring response %h from node %0d, the command went to node %0d", response.frame, node, hop));
    if (status == RING_BUSY && node != hop && node != 0)
      fail($sformatf("busy response %h from node %0d", response.frame, node));
    if (status == RING_ERROR && node != 0)
      fail($sformatf("error response %h from node %0d", response.frame, node));
    if (status != RING_DONE)
      return status;

    if (hop >= 1 && hop <= TILES) begin
      expected = write ? tile_model[hop - 1].write(address, data) : tile_model[hop - 1].read(address);
      if (value !== expected)
        fail($sformatf("tile %0d register %h reads %h, expected %h", hop - 1, address, value, expected));
    end else if (hop == 0) begin
      case (address)
        AGENT_IDENTIFIER:    expected = AGENT_ID_VALUE;
        AGENT_OVERFLOW:      expected = agent_overflow_expected;
        AGENT_REQUEST_ERROR: expected = 8'h00;
        AGENT_TIMEOUTS: begin
          expected = write ? 8'h00 : 8'(agent_timeouts_expected);
          if (write)
            agent_timeouts_expected = 0;
        end
        default:             expected = value;
      endcase
      if (value !== expected)
        fail($sformatf("agent register %h reads %h, expected %h", address, value, expected));
    end
    return status;
  endfunction

  // One command and its response
  task automatic ring_access(input int hop, input bit write, input logic [7:0] address, input logic [7:0] data,
                             input int allowed, output int status, output logic [7:0] value);
    bit             seq;
    bit             got;
    ring_response_t response;
    ring_send(hop, write, address, data, seq);
    ring_wait_response(AGENT_TIMEOUT + 200, got, response);
    if (!got)
      fail($sformatf("no ring response to hop %0d address %h", hop, address));
    status = ring_check(response, hop, write, address, data, seq, allowed);
    value = response.frame[7:0];
  endtask

  task automatic ring_expect_done(input int hop, input bit write, input logic [7:0] address, input logic [7:0] data);
    int         status;
    logic [7:0] value;
    ring_access(hop, write, address, data, ALLOW_DONE, status, value);
  endtask

  task automatic ring_expect_quiet(input int count);
    ring_wait_cycles(count);
    if (ring_rx_queue.size() != 0)
      fail($sformatf("unexpected ring response %h", ring_rx_queue[0].frame));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_assert();
    @(negedge clk);
    #(clk_period_ns * (0.05 + 0.4 * real'(random_range(STREAM_RESETS, 0, 100)) / 100.0));
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_fall = cycle;
    core_reset_fall_ns = $realtime;
    core_reset_hold_ns = core_reset_ns();
    await_first_credit = 1'b0;
    scoreboard_clear();
  endtask

  task automatic core_reset_release();
    rst_n = 1'b1;
    core_reset_rise = cycle;
    core_reset_active = 1'b0;
    await_first_credit = 1'b1;
    link_valid = '0;
    credit_valid = '0;
    agent_overflow_expected = 8'h00;
  endtask

  function automatic real core_reset_ns();
    real low;
    low = CORE_RESET_CYCLES * clk_period_ns;
    if (CORE_RESET_RING * ring_period_ns > low)
      low = CORE_RESET_RING * ring_period_ns;
    return low;
  endfunction

  // rst_n alone at its minimum length, with the neighbours reset alongside
  task automatic core_reset();
    core_reset_assert();
    #(core_reset_ns());
    core_reset_release();
  endtask

  task automatic ring_reset_assert();
    @(negedge ring_clk);
    #(ring_period_ns * (0.05 + 0.4 * real'(random_range(STREAM_RESETS, 0, 100)) / 100.0));
    ring_rst_n = 1'b0;
  endtask

  task automatic ring_reset();
    ring_reset_assert();
    #(RING_RESET_CYCLES * ring_period_ns);
    ring_rst_n = 1'b1;
  endtask

  // Both resets at their minimum lengths, starting together
  task automatic both_reset();
    real core_low;
    real ring_low;
    core_reset_assert();
    ring_rst_n = 1'b0;
    core_low = core_reset_ns();
    ring_low = RING_RESET_CYCLES * ring_period_ns;
    if (core_low < ring_low) begin
      #(core_low);
      core_reset_release();
      #(ring_low - core_low);
      ring_rst_n = 1'b1;
    end else begin
      #(ring_low);
      ring_rst_n = 1'b1;
      #(core_low - ring_low);
      core_reset_release();
    end
    ring_tx_queue = {};
  endtask

  // ==========================================================================
  // Traffic helpers
  // ==========================================================================

  function automatic bit senders_idle();
    for (int i = 0; i < TILES * VCS; i++)
      if (send_queue[i].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit returns_idle();
    for (int c = 0; c < COLUMNS; c++)
      if (return_queue[c].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  function automatic bit link_credits_full();
    for (int i = 0; i < TILES * VCS; i++)
      if (link_credits[i] != LINK_CREDITS)
        return 1'b0;
    return 1'b1;
  endfunction

  // Wait until every packet is delivered and every credit is home
  task automatic drain(input int limit);
    int waited;
    waited = 0;
    while (!(senders_idle() && outstanding_branches == 0 && returns_idle() && link_credits_full()) && waited < limit) begin
      @(negedge clk);
      waited++;
    end
    if (!senders_idle())
      fail("link senders still hold packets at the end of the run");
    if (outstanding_branches != 0)
      fail($sformatf("%0d branches never arrived", outstanding_branches));
    if (!returns_idle())
      fail("column receivers still owe credits");
    for (int i = 0; i < TILES * VCS; i++)
      if (link_credits[i] != LINK_CREDITS)
        fail($sformatf("tile %0d VC %0d holds %0d link credits when idle, expected %0d",
                       i / VCS, i % VCS, link_credits[i], LINK_CREDITS));
    clk_wait_cycles(20);
    if (col_valid !== '0)
      fail("col_valid high with the block idle");
    for (int i = 0; i < TILES * VCS; i++)
      if (link_credits[i] != LINK_CREDITS)
        fail("link credits returned beyond the idle count");
  endtask

  function automatic logic [63:0] column_groups(input int column);
    return 64'hFF << (8 * column);
  endfunction

  // Random traffic mix, queued up front
  function automatic void queue_random_traffic(input int packets_per_tile, input int columns_per_packet,
                                               input int drop_permille, input int min_length, input int max_length,
                                               input int vc_mask);
    logic [63:0] bitmap;
    logic [63:0] mask;
    int          vc;
    int          kind;
    int          length;
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < packets_per_tile; n++) begin
        do
          vc = random_range(STREAM_PACKETS, 0, VCS - 1);
        while (((vc_mask >> vc) & 1) == 0);
        mask = '0;
        for (int k = 0; k < columns_per_packet; k++)
          mask |= column_groups(random_range(STREAM_PACKETS, 0, COLUMNS - 1));
        do
          bitmap = random_bitmap(STREAM_PACKETS) & random_bitmap(STREAM_PACKETS) & mask;
        while (bitmap == '0);
        length = random_range(STREAM_PACKETS, min_length, max_length);
        kind = KIND_GOOD;
        if (random_permille(STREAM_PACKETS, drop_permille))
          kind = random_range(STREAM_PACKETS, KIND_BAD_CRC, KIND_ZERO_LENGTH);
        queue_packet(t, vc, bitmap, length, kind, 1'b0);
      end
  endfunction

  task automatic set_columns_ready(input int permille);
    for (int c = 0; c < COLUMNS; c++)
      ready_permille[c] = permille;
  endtask

  // Route table entry, written over the ring and kept in the model
  task automatic route_write(input int tile, input bit escape, input int group, input int port);
    ring_expect_done(tile + 1, 1'b1, escape ? (REG_ESCAPE_BASE + 8'(group)) : 8'(group), 8'(port));
  endtask

  // Request error and overflow flags of the agent
  task automatic check_agent_flags();
    ring_expect_done(0, 1'b0, AGENT_OVERFLOW, 8'h00);
    ring_expect_done(0, 1'b0, AGENT_REQUEST_ERROR, 8'h00);
  endtask

  // Error counters of every tile against the model, read with ring_clk sped
  // up to save run time
  task automatic check_registers();
    ring_period_ns = ring_load_ns;
    ring_wait_cycles(4);
    for (int t = 0; t < TILES; t++)
      for (int a = 0; a < 4; a++)
        ring_expect_done(t + 1, 1'b0, REG_CRC_ERRORS + 8'(a), 8'h00);
    ring_period_ns = 10.0;
    ring_wait_cycles(4);
    check_agent_flags();
  endtask

  // ==========================================================================
  // Tests
  // ==========================================================================

  // Tile t sends group g to port (g + 8t) mod 64, so that tiles in step
  // never meet at a column
  task automatic load_virus_tables(input bit escape, input real period_ns);
    ring_period_ns = period_ns;
    ring_wait_cycles(4);
    for (int t = 1; t < TILES; t++)
      for (int g = 0; g < GROUPS; g++) begin
        route_write(t, 1'b0, g, (g + 8 * t) % PORTS);
        if (escape)
          route_write(t, 1'b1, g, (g + 8 * t) % PORTS);
      end
    for (int t = 0; t < TILES; t++)
      ring_expect_done(t + 1, 1'b0, 8'(random_range(STREAM_SEQUENCE, 0, 63)), 8'h00);
    ring_period_ns = 10.0;
    ring_wait_cycles(3);
  endtask

  // Power workload: every tile broadcasts three-flit packets back to back
  task automatic test_virus();
    longint window;
    longint slowest;
    int     permille;
    real    start_ns;
    int     virus_vcs;
    int     rotation;
    int     offset;
    int     latest;

    if (!$value$plusargs("virus_vcs=%d", virus_vcs))
      virus_vcs = 2;
    load_virus_tables(virus_vcs > 2, ring_load_ns);

    return_delay_min = 1;
    return_delay_max = 1;
    set_columns_ready(1000);
    link_gap_permille = 0;
    link_interleave = 1'b0;
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < 24; n++)
        queue_packet(t, n % virus_vcs, '1, 3, KIND_GOOD, 1'b1);

    // With +start_offsets each tile's first packet waits up to one rotation
    // of the columns. A tile visits every column in turn, with eight ports
    // there and the branches of its VCs interleaved, three flits each.
    latest = 0;
    if ($test$plusargs("start_offsets")) begin
      rotation = COLUMNS * 8 * virus_vcs * 3;
      for (int t = 0; t < TILES; t++) begin
        offset = random_range(STREAM_OFFSETS, 0, rotation - 1);
        hold_until[t] = cycle + offset;
        if (offset > latest)
          latest = offset;
        $display("tile %0d starts %0d cycles late, of a rotation of %0d", t, offset, rotation);
      end
    end

    clk_wait_cycles(400 + latest);
    start_ns = $realtime;
    $display("FIGURE virus_start_ns %0d", longint'(start_ns));
    measure_start = cycle;
    measure_active = 1'b1;
    clk_wait_cycles(3000);
    measure_active = 1'b0;
    measure_end = cycle;
    $display("FIGURE virus_end_ns %0d", longint'($realtime));
    keep_front_packets();

    window = measure_end - measure_start;
    slowest = column_flits_by_tile[0];
    for (int t = 1; t < TILES; t++)
      if (column_flits_by_tile[t] < slowest)
        slowest = column_flits_by_tile[t];
    permille = int'((slowest * 1000) / window);
    $display("FIGURE flit_permille %0d", permille);
    for (int t = 0; t < TILES; t++)
      $display("tile %0d: %0d flits in %0d cycles", t, column_flits_by_tile[t], window);
    drain(3000);
  endtask

  // Senders keep only the packet that each VC has begun
  function automatic void keep_front_packets();
    for (int t = 0; t < TILES; t++)
      for (int v = 0; v < VCS; v++)
        while (send_queue[sender_index(t, v)].size() > 1) begin
          void'(send_queue[sender_index(t, v)].pop_back());
          forget_order(t, v, 1'b1);
        end
  endfunction

  // One start of the virus traffic from the idle block, each tile held back
  // by its offset, measured once the tiles have fallen into step. Returns the
  // flits of the slowest tile per 1,000 cycles.
  task automatic offset_trial(input int offsets [TILES], output int permille);
    longint slowest;
    int     latest;
    int     packets;
    latest = 0;
    foreach (offsets[t])
      if (offsets[t] > latest)
        latest = offsets[t];

    // A three-flit broadcast leaves its tile in 192 cycles at full rate, and
    // the queues outlast the window
    packets = 2 + (latest + offset_settle + offset_window) / (PORTS * 3);
    for (int t = 0; t < TILES; t++) begin
      for (int n = 0; n < packets; n++)
        queue_packet(t, n % 2, '1, 3, KIND_GOOD, 1'b1);
      hold_until[t] = cycle + offsets[t];
    end
    clk_wait_cycles(latest + offset_settle);
    for (int t = 0; t < TILES; t++)
      column_flits_by_tile[t] = 0;
    measure_active = 1'b1;
    clk_wait_cycles(offset_window);
    measure_active = 1'b0;
    slowest = column_flits_by_tile[0];
    for (int t = 1; t < TILES; t++)
      if (column_flits_by_tile[t] < slowest)
        slowest = column_flits_by_tile[t];
    permille = int'((slowest * 1000) / offset_window);
    for (int t = 0; t < TILES; t++)
      for (int v = 0; v < VCS; v++)
        while (send_queue[sender_index(t, v)].size() > ((sent_in_packet[sender_index(t, v)] != 0) ? 1 : 0)) begin
          void'(send_queue[sender_index(t, v)].pop_back());
          forget_order(t, v, 1'b1);
        end
    drain(3000);
  endtask

  // Virus traffic with tile 7 starting one cycle late, and from random start
  // offsets, one draw after another
  task automatic test_offsets();
    int     offsets [TILES];
    int     permille;
    int     rotation;
    int     lowest;
    longint total;
    string  line;
    load_virus_tables(1'b0, ring_table_ns);
    return_delay_min = 1;
    return_delay_max = 1;
    set_columns_ready(1000);
    link_gap_permille = 0;
    link_interleave = 1'b0;

    // Tile 7 a cycle late
    foreach (offsets[t])
      offsets[t] = 0;
    offsets[TILES - 1] = 1;
    offset_trial(offsets, permille);
    $display("tile 7 one cycle late: slowest tile %0d flits per 1,000 cycles", permille);
    $display("FIGURE late_tile_permille %0d", permille);
    if (permille < OFFSET_LIMIT)
      fail($sformatf("tile 7 one cycle late: slowest tile %0d flits per 1,000 cycles, the limit is %0d",
                     permille, OFFSET_LIMIT));

    // Random offsets within one rotation of the columns: 8 columns by 8
    // ports by two VCs by 3 flits
    rotation = COLUMNS * 8 * 2 * 3;
    lowest = 1000;
    total = 0;
    for (int trial = 0; trial < OFFSET_TRIALS; trial++) begin
      line = "";
      foreach (offsets[t]) begin
        offsets[t] = random_range(STREAM_OFFSETS, 0, rotation - 1);
        line = {line, $sformatf(" %0d", offsets[t])};
      end
      offset_trial(offsets, permille);
      $display("draw %0d, offsets%s: slowest tile %0d flits per 1,000 cycles", trial, line, permille);
      if (permille < lowest)
        lowest = permille;
      total += permille;
    end
    $display("FIGURE offsets_min_permille %0d", lowest);
    $display("FIGURE offsets_mean_permille %0d", total / OFFSET_TRIALS);
    if (lowest < OFFSET_LIMIT)
      fail($sformatf("random start offsets: slowest tile %0d flits per 1,000 cycles, the limit is %0d",
                     lowest, OFFSET_LIMIT));
  endtask

  // First-branch latency of single packets on an idle block
  task automatic test_latency();
    latency_singles();
    $display("FIGURE first_branch_cycles %0d", latency_worst);
  endtask

  task automatic latency_singles();
    return_delay_min = 1;
    return_delay_max = 4;
    set_columns_ready(1000);
    link_gap_permille = 0;
    check_latency = 1'b1;
    for (int n = 0; n < 24; n++) begin
      int tile;
      int vc;
      tile = n % TILES;
      vc = random_range(STREAM_PACKETS, 0, VCS - 1);
      queue_packet(tile, vc, random_bitmap(STREAM_PACKETS) | (64'h1 << random_range(STREAM_PACKETS, 0, 63)),
                   (n / TILES) % 3 + 1, KIND_GOOD, 1'b0);
      clk_wait_cycles(random_range(STREAM_SEQUENCE, 0, 3));
      drain(2000);
    end
    check_latency = 1'b0;
    if (latency_samples == 0)
      fail("no latency sample taken");
  endtask

  // One packet into the idle block, whose first branch must take the
  // latency of the idle block
  task automatic lone_packet(input int tile, input int vc, input int group);
    int samples;
    samples = latency_samples;
    check_latency = 1'b1;
    queue_packet(tile, vc, 64'h1 << group, random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
    drain(1000);
    check_latency = 1'b0;
    if (latency_samples != samples + 1)
      fail($sformatf("lone packet of tile %0d gave no latency sample", tile));
  endtask

  // Lone packets after a full holder run at a column, after turns passed
  // between two tiles there, after a credit refusal whose credit has come
  // back, and after a core reset
  task automatic latency_after_arbitration();
    int column;
    int port;
    int vc;
    return_delay_min = 1;
    return_delay_max = 4;
    set_columns_ready(1000);
    link_gap_permille = 0;
    link_interleave = 1'b0;
    column = random_range(STREAM_SEQUENCE, 0, COLUMNS - 1);

    $display("case lone packets after a holder run at column %0d", column);
    for (int n = 0; n < 3; n++)
      queue_packet(0, n % 2, column_groups(column), 3, KIND_GOOD, 1'b0);
    drain(3000);
    lone_packet(1, random_range(STREAM_PACKETS, 0, VCS - 1), 8 * column + random_range(STREAM_PACKETS, 0, 7));
    lone_packet(0, random_range(STREAM_PACKETS, 0, VCS - 1), 8 * column + random_range(STREAM_PACKETS, 0, 7));

    $display("case lone packets after turns at column %0d", column);
    for (int n = 0; n < 3; n++) begin
      queue_packet(2, n % 2, column_groups(column), 3, KIND_GOOD, 1'b0);
      queue_packet(3, n % 2, column_groups(column), 3, KIND_GOOD, 1'b0);
    end
    drain(3000);
    lone_packet(4, random_range(STREAM_PACKETS, 0, VCS - 1), 8 * column + random_range(STREAM_PACKETS, 0, 7));
    lone_packet(2, random_range(STREAM_PACKETS, 0, VCS - 1), 8 * column + random_range(STREAM_PACKETS, 0, 7));

    $display("case lone packet after a credit refusal at column %0d", column);
    port = random_range(STREAM_PACKETS, 0, 7);
    vc = random_range(STREAM_PACKETS, 0, VCS - 1);
    withhold[held_index(column, port, vc)] = 1'b1;
    for (int n = 0; n < 3; n++)
      queue_packet(5, vc, 64'h1 << (8 * column + port), 3, KIND_GOOD, 1'b0);
    clk_wait_cycles(100);
    if (branches_expected(5, vc) == 0)
      fail("lone packet after a refusal: the third packet was granted without credit");
    withhold[held_index(column, port, vc)] = 1'b0;
    drain(2000);
    lone_packet(5, vc, 8 * column + port);

    $display("case lone packets after a core reset");
    core_reset();
    check_latency = 1'b1;
    for (int t = 0; t < TILES; t++)
      queue_packet(t, random_range(STREAM_PACKETS, 0, VCS - 1), 64'h1 << (8 * t + random_range(STREAM_PACKETS, 0, 7)),
                   random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
    drain(2000);
    check_latency = 1'b0;
  endtask

  // Every VC of every tile holds ungranted requests, and headers waiting
  // behind the packet that it splits, when rst_n falls. In round k the first
  // packet after the reset on VC (t + k) mod 4 of tile t is queued in the
  // reset, so that its header leaves with the first link credit.
  task automatic waiting_count_reset();
    int samples;
    protocol_setting(1);
    for (int round = 0; round < VCS; round++) begin
      // Eight one-flit packets to ports 0 to 4 use up the credit of these
      // ports on every VC, and the packets behind them stop in their
      // splits
      for (int t = 0; t < TILES; t++)
        for (int v = 0; v < VCS; v++) begin
          for (int p = 0; p < WAITING_PORTS; p++)
            withhold[held_index(t, p, v)] = 1'b1;
          for (int n = 0; n < CREDIT_INIT + 4; n++)
            queue_packet(t, v, ((64'h1 << WAITING_PORTS) - 1) << (8 * t), 1, KIND_GOOD, 1'b0);
        end
      // Every VC's three slots are taken and more than one packet waits in
      // them
      clk_wait_cycles(WAITING_FILL);
      for (int t = 0; t < TILES; t++)
        for (int v = 0; v < VCS; v++)
          if (link_credits[sender_index(t, v)] != 0 || send_queue[sender_index(t, v)].size() == 0 ||
              branches_expected(t, v) <= WAITING_PORTS)
            fail($sformatf("waiting count reset: tile %0d VC %0d holds %0d link credits and %0d branches at the reset",
                           t, v, link_credits[sender_index(t, v)], branches_expected(t, v)));
      core_reset_assert();
      foreach (withhold[i])
        withhold[i] = 1'b0;
      senders_clear();
      samples = latency_samples;
      for (int t = 0; t < TILES; t++)
        queue_packet(t, (t + round) % VCS, 64'h1 << (8 * t + random_range(STREAM_PACKETS, 0, 7)), 1, KIND_GOOD, 1'b0);
      check_latency = 1'b1;
      #(core_reset_ns());
      core_reset_release();
      drain(2000);
      check_latency = 1'b0;
      if (latency_samples != samples + TILES)
        fail($sformatf("waiting count reset: %0d of %0d first packets gave a latency sample",
                       latency_samples - samples, TILES));
    end
  endtask

  // Several tiles on every column, random credit returns
  task automatic test_contention();
    return_delay_min = 0;
    return_delay_max = 40;
    set_columns_ready(950);
    link_gap_permille = 100;
    link_interleave = 1'b0;
    for (int round = 0; round < 6; round++) begin
      for (int t = 0; t < TILES; t++)
        for (int n = 0; n < 6; n++) begin
          logic [63:0] bitmap;
          bitmap = column_groups((n + round) % COLUMNS) | column_groups((n + round + 3) % COLUMNS);
          bitmap &= random_bitmap(STREAM_PACKETS) | random_bitmap(STREAM_PACKETS);
          if (bitmap == '0)
            bitmap = 64'h1 << (8 * ((n + round) % COLUMNS));
          queue_packet(t, random_range(STREAM_PACKETS, 0, VCS - 1), bitmap, random_range(STREAM_PACKETS, 1, 3),
                       KIND_GOOD, 1'b0);
        end
      drain(20000);
    end
    alternating_columns();
  endtask

  // Each tile alternates two columns on one VC while the port of every head
  // branch has no credit. Nothing behind the head may move until its credit
  // returns, so a grant stage that takes a branch for a follower of the wrong
  // column misroutes it.
  task automatic alternating_columns();
    int     head_column [TILES];
    int     head_port [TILES];
    int     other_column;
    longint start [TILES];
    longint blocked [TILES];
    return_delay_min = 0;
    return_delay_max = 4;
    set_columns_ready(1000);
    link_gap_permille = 0;
    link_interleave = 1'b0;
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < TILES; t++) begin
        head_column[t] = (t + round) % (COLUMNS - 1);
        head_port[t] = 8 * head_column[t] + (t % 7);
        start[t] = delivered_by_sender[sender_index(t, (t + round) % VCS)];
        withhold[held_index(head_column[t], head_port[t] % 8, (t + round) % VCS)] = 1'b1;
      end
      for (int t = 0; t < TILES; t++) begin
        int          vc;
        int          head;
        int          other;
        logic [63:0] pair;
        vc = (t + round) % VCS;
        head = head_port[t];
        do begin
          other_column = head_column[t] + 1 + random_range(STREAM_PACKETS, 0, COLUMNS - 2 - head_column[t]);
          other = 8 * other_column + random_range(STREAM_PACKETS, 0, 7);
        end while (withhold[held_index(other_column, other % 8, vc)]);

        // Eight flits use up the head port's credit, and the other column
        // grants this tile and VC once
        for (int n = 0; n < 4; n++)
          queue_packet(t, vc, 64'h1 << head, 2, KIND_GOOD, 1'b0);
        queue_packet(t, vc, 64'h1 << other, 1, KIND_GOOD, 1'b0);

        // Head and other column, then head, a second port of its column and
        // the other column
        pair = (64'h1 << head) | (64'h1 << other);
        for (int n = 0; n < 4; n++)
          queue_packet(t, vc, pair, 1, KIND_GOOD, 1'b0);
        for (int n = 0; n < 2; n++)
          queue_packet(t, vc, pair | (64'h1 << (head + 1)), 1, KIND_GOOD, 1'b0);
      end

      // Five branches of each tile go, then nothing more of that VC
      clk_wait_cycles(300);
      for (int t = 0; t < TILES; t++) begin
        blocked[t] = delivered_by_sender[sender_index(t, (t + round) % VCS)];
        if (blocked[t] - start[t] != 5)
          fail($sformatf("tile %0d delivered %0d branches before its head port ran out of credit, expected 5",
                         t, blocked[t] - start[t]));
      end
      clk_wait_cycles(200);
      for (int t = 0; t < TILES; t++)
        if (delivered_by_sender[sender_index(t, (t + round) % VCS)] != blocked[t])
          fail($sformatf("tile %0d VC %0d delivered a branch behind a head for port %0d without credit",
                         t, (t + round) % VCS, head_port[t]));
      foreach (withhold[i])
        withhold[i] = 1'b0;
      drain(20000);
    end
  endtask

  // Random col_ready on every column
  task automatic test_backpressure();
    return_delay_min = 0;
    return_delay_max = 6;
    link_gap_permille = 50;
    link_interleave = 1'b0;
    for (int round = 0; round < 6; round++) begin
      for (int c = 0; c < COLUMNS; c++)
        ready_permille[c] = random_range(STREAM_SEQUENCE, 150, 850);
      queue_random_traffic(8, 2, 0, 1, 3, 4'hF);
      drain(20000);
    end
    held_done_marks();
  endtask

  // On one VC a one-flit packet, a two-flit packet A and a one-flit packet B,
  // from the idle block and each tile on its own column. B's header slot is
  // done at the rewrite of B's last split, and A's payload slot only when A's
  // last branch sends it, so B's done mark must be held until A's slot is
  // freed. B's port count moves the rewrite of its last split from two
  // cycles before A's payload to three cycles after it, and each triple moves
  // B one slot on.
  task automatic held_done_marks();
    int ports;
    $display("case held_done_marks");
    protocol_setting(1);
    for (int v = 0; v < VCS; v++)
      for (int i = 0; i < 3 * HELD_PORTS_MAX; i++) begin
        ports = 1 + i / 3;
        for (int t = 0; t < TILES; t++) begin
          queue_packet(t, v, 64'h1 << (8 * t), 1, KIND_GOOD, 1'b0);
          queue_packet(t, v, 64'h2 << (8 * t), 2, KIND_GOOD, 1'b0);
          queue_packet(t, v, ((64'h1 << ports) - 1) << (8 * t), 1, KIND_GOOD, 1'b0);
        end
        drain(1000);
      end
  endtask

  // Minimal VCs starve on some columns while escape VCs keep moving
  task automatic test_starved();
    return_delay_min = 5;
    return_delay_max = 60;
    set_columns_ready(1000);
    link_gap_permille = 50;
    link_interleave = 1'b1;
    for (int c = 0; c < COLUMNS; c++)
      starve_column[c] = (c == 2) || (c == 5);
    starve_active = 1'b1;
    escape_branches_on_starved = 0;

    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < 10; n++) begin
        queue_packet(t, random_range(STREAM_PACKETS, 0, 1),
                     column_groups(2) | column_groups(5) | column_groups(random_range(STREAM_PACKETS, 0, 7)),
                     random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
        queue_packet(t, random_range(STREAM_PACKETS, 2, 3),
                     (random_bitmap(STREAM_PACKETS) & (column_groups(2) | column_groups(5))) | 64'h1 << 16,
                     random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
      end
    clk_wait_cycles(2500);
    if (escape_branches_on_starved < 40)
      fail($sformatf("only %0d escape branches reached the starved columns", escape_branches_on_starved));
    for (int t = 0; t < TILES; t++)
      for (int v = 2; v < VCS; v++)
        if (send_queue[sender_index(t, v)].size() != 0)
          fail($sformatf("escape packets of tile %0d VC %0d are stuck behind starved minimal traffic", t, v));
    starve_active = 1'b0;
    drain(20000);
    starved_vcs();
  endtask

  // One armed injection, taken by the header of the next packet
  task automatic injection_check(input int tile, input int control, input int bit_a, input int bit_b);
    stored_error_t effect;
    branch_t       branches [$];
    link_packet_t  packet;
    logic [63:0]   bitmap;
    int            vc;
    ring_expect_done(tile + 1, 1'b1, REG_INJECT_BIT_A, 8'(bit_a));
    ring_expect_done(tile + 1, 1'b1, REG_INJECT_BIT_B, 8'(bit_b));
    ring_expect_done(tile + 1, 1'b1, REG_INJECT_CONTROL, 8'(control));
    ring_expect_done(tile + 1, 1'b0, REG_INJECT_CONTROL, 8'h00);

    vc = random_range(STREAM_PACKETS, 0, VCS - 1);
    bitmap = random_bitmap(STREAM_PACKETS) & random_bitmap(STREAM_PACKETS) | 64'h1;
    effect = tile_model[tile].take_injection();
    split(bitmap, tile_model[tile], vc, branches);
    tile_model[tile].count_reads(effect, branches.size());
    packet = build_packet(tile, vc, bitmap, 3, KIND_GOOD, 1'b0);
    if (effect == STORED_UNCORRECTABLE) begin
      poison_tile = tile;
      poison_key = packet.key;
    end
    push_packet(tile, vc, packet);
    drain(5000);
    poison_tile = -1;
    poison_key = 32'hFFFF_FFFF;

    ring_expect_done(tile + 1, 1'b0, REG_INJECT_CONTROL, 8'h00);
    ring_expect_done(tile + 1, 1'b0, REG_CORRECTED, 8'h00);
    ring_expect_done(tile + 1, 1'b0, REG_UNCORRECTABLE, 8'h00);
  endtask

  // One armed injection, taken by the header of the tile's next packet. The
  // counters are left to the reads at the end of the run. Only a poisoned
  // packet is drained before the next injection, because the bench tracks
  // one at a time. Any other packet needs only to have left its sender, so
  // that the next injection cannot land in it.
  task automatic inject_header(input int tile, input int control, input int bit_a, input int bit_b);
    stored_error_t effect;
    branch_t       branches [$];
    link_packet_t  packet;
    logic [63:0]   bitmap;
    int            vc;
    ring_expect_done(tile + 1, 1'b1, REG_INJECT_BIT_A, 8'(bit_a));
    if (control == 2)
      ring_expect_done(tile + 1, 1'b1, REG_INJECT_BIT_B, 8'(bit_b));
    ring_expect_done(tile + 1, 1'b1, REG_INJECT_CONTROL, 8'(control));

    vc = random_range(STREAM_PACKETS, 0, VCS - 1);
    bitmap = (random_bitmap(STREAM_PACKETS) & random_bitmap(STREAM_PACKETS) & random_bitmap(STREAM_PACKETS)) |
             (64'h1 << random_range(STREAM_PACKETS, 0, 63));
    effect = tile_model[tile].take_injection();
    split(bitmap, tile_model[tile], vc, branches);
    tile_model[tile].count_reads(effect, branches.size());
    packet = build_packet(tile, vc, bitmap, random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
    if (effect == STORED_UNCORRECTABLE) begin
      poison_tile = tile;
      poison_key = packet.key;
    end
    push_packet(tile, vc, packet);
    if (effect == STORED_UNCORRECTABLE) begin
      drain(2000);
      poison_tile = -1;
      poison_key = 32'hFFFF_FFFF;
    end else begin
      while (send_queue[sender_index(tile, vc)].size() != 0)
        clk_wait_cycles(1);
      clk_wait_cycles(4);
    end
  endtask

  // Every check bit alone, pairs of check bits and a data bit with a check
  // bit, in headers of every tile
  task automatic header_injection_sweep();
    int first;
    int second;
    ring_period_ns = ring_load_ns;
    ring_wait_cycles(4);
    for (int t = 0; t < TILES; t++) begin
      for (int b = FLIT_BITS; b < CODE_BITS; b++)
        inject_header(t, 1, b, 0);
      for (int k = 0; k < 3; k++) begin
        first = FLIT_BITS + (t + 3 * k) % (CODE_BITS - FLIT_BITS);
        do
          second = FLIT_BITS + random_range(STREAM_SEQUENCE, 0, CODE_BITS - FLIT_BITS - 1);
        while (second == first);
        inject_header(t, 2, first, second);
      end
      inject_header(t, 2, random_range(STREAM_SEQUENCE, 0, 63),
                    FLIT_BITS + random_range(STREAM_SEQUENCE, 0, CODE_BITS - FLIT_BITS - 1));
      inject_header(t, 1, random_range(STREAM_SEQUENCE, 0, FLIT_BITS - 1), 0);
    end
    drain(2000);
    ring_period_ns = 10.0;
    ring_wait_cycles(4);
  endtask

  // One- and three-flit packets, dropped packets, error counters
  task automatic test_mixed();
    return_delay_min = 0;
    return_delay_max = 10;
    set_columns_ready(900);
    link_gap_permille = 200;
    link_interleave = 1'b1;
    for (int round = 0; round < 2; round++) begin
      for (int t = 0; t < TILES; t++)
        for (int n = 0; n < 16; n++) begin
          int kind;
          kind = KIND_GOOD;
          if (random_permille(STREAM_PACKETS, 250))
            kind = random_range(STREAM_PACKETS, KIND_BAD_CRC, KIND_ZERO_LENGTH);
          queue_packet(t, (n < 8) ? 0 : random_range(STREAM_PACKETS, 0, VCS - 1),
                       random_bitmap(STREAM_PACKETS) & random_bitmap(STREAM_PACKETS) & random_bitmap(STREAM_PACKETS),
                       random_permille(STREAM_PACKETS, 500) ? 1 : (random_permille(STREAM_PACKETS, 800) ? 3 : 2),
                       kind, 1'b0);
        end
      drain(20000);
    end
    if (dropped_packets == 0)
      fail("no packet was dropped");
    for (int t = 0; t < TILES; t++) begin
      ring_expect_done(t + 1, 1'b0, REG_CRC_ERRORS, 8'h00);
      ring_expect_done(t + 1, 1'b0, REG_FORMAT_ERRORS, 8'h00);
    end
    ring_expect_done(3, 1'b1, REG_CRC_ERRORS, 8'h00);
    ring_expect_done(3, 1'b0, REG_CRC_ERRORS, 8'h00);

    // Poison and correction through the block
    injection_check(random_range(STREAM_SEQUENCE, 0, TILES - 1), 1, random_range(STREAM_SEQUENCE, 0, 136), 0);
    injection_check(random_range(STREAM_SEQUENCE, 0, TILES - 1), 2, random_range(STREAM_SEQUENCE, 0, 31),
                    random_range(STREAM_SEQUENCE, 32, 63));
    header_injection_sweep();

    // Counts of 5 and 6 from cleared counters, read at the end of the run
    ring_period_ns = ring_load_ns;
    ring_wait_cycles(4);
    for (int t = 0; t < TILES; t++) begin
      ring_expect_done(t + 1, 1'b1, REG_CRC_ERRORS, 8'h00);
      ring_expect_done(t + 1, 1'b1, REG_FORMAT_ERRORS, 8'h00);
      for (int n = 0; n < 5; n++)
        queue_packet(t, random_range(STREAM_PACKETS, 0, VCS - 1), random_groups(STREAM_PACKETS, 2),
                     random_range(STREAM_PACKETS, 1, 3), KIND_BAD_CRC, 1'b0);
      for (int n = 0; n < 6; n++)
        queue_packet(t, random_range(STREAM_PACKETS, 0, VCS - 1), random_groups(STREAM_PACKETS, 2),
                     random_range(STREAM_PACKETS, 1, 3),
                     (n % 2 == 0) ? KIND_ZERO_BITMAP : KIND_ZERO_LENGTH, 1'b0);
    end
    ring_period_ns = 10.0;
    ring_wait_cycles(4);
  endtask

  // Agent and tile registers, busy and error answers, sequence bits
  task automatic test_ring();
    int         status;
    logic [7:0] value;
    bit         seq_a;
    bit         seq_b;
    bit         got;
    ring_response_t response;
    logic [7:0] busy_address;

    // Agent registers
    ring_expect_done(0, 1'b0, AGENT_IDENTIFIER, 8'h00);
    ring_expect_done(0, 1'b1, AGENT_IDENTIFIER, 8'hA5);
    ring_expect_done(0, 1'b0, AGENT_OVERFLOW, 8'h00);
    ring_expect_done(0, 1'b0, AGENT_REQUEST_ERROR, 8'h00);
    ring_expect_done(0, 1'b0, AGENT_TIMEOUTS, 8'h00);

    // No such node
    ring_access(9 + random_range(STREAM_SEQUENCE, 0, 22), 1'b0, 8'h00, 8'h00, ALLOW_ERROR, status, value);

    // Every tile, with ring_clk faster than specified to save run time
    ring_period_ns = ring_fast_ns;
    ring_wait_cycles(4);
    for (int t = 0; t < TILES; t++) begin
      int group;
      group = random_range(STREAM_SEQUENCE, 0, 63);
      route_write(t, 1'b0, group, random_range(STREAM_SEQUENCE, 0, 63));
      route_write(t, 1'b1, group, random_range(STREAM_SEQUENCE, 0, 63));
      ring_expect_done(t + 1, 1'b1, 8'(random_range(STREAM_SEQUENCE, 0, 63)), 8'hFF);
      ring_expect_done(t + 1, 1'b0, 8'(group), 8'h00);
      ring_expect_done(t + 1, 1'b0, REG_ESCAPE_BASE + 8'(group), 8'h00);
      ring_expect_done(t + 1, 1'b1, REG_INJECT_BIT_A, 8'(random_word(STREAM_SEQUENCE)));
      ring_expect_done(t + 1, 1'b0, REG_INJECT_BIT_A, 8'h00);
      ring_expect_done(t + 1, 1'b0, REG_CRC_ERRORS + 8'(random_range(STREAM_SEQUENCE, 0, 3)), 8'h00);
      ring_expect_done(t + 1, 1'b1, 8'h87 + 8'(random_range(STREAM_SEQUENCE, 0, 120)), 8'h5A);
      ring_expect_done(t + 1, 1'b0, 8'h87 + 8'(random_range(STREAM_SEQUENCE, 0, 120)), 8'h00);
    end
    ring_period_ns = 10.0;
    ring_wait_cycles(4);

    // Traffic through the loaded tables
    return_delay_min = 0;
    return_delay_max = 4;
    set_columns_ready(1000);
    queue_random_traffic(4, 8, 0, 1, 3, 4'hF);
    drain(10000);

    // Busy answer from the agent while a command is outstanding
    busy_address = 8'(random_range(STREAM_SEQUENCE, 0, 63));
    ring_send(8, 1'b0, busy_address, 8'h00, seq_a);
    ring_wait_cycles(5);
    ring_send(1, 1'b0, REG_INJECT_BIT_A, 8'h00, seq_b);
    ring_wait_response(40, got, response);
    if (!got)
      fail("no busy answer to a second outstanding command");
    void'(ring_check(response, 1, 1'b0, REG_INJECT_BIT_A, 8'h00, seq_b, ALLOW_BUSY));
    ring_wait_response(AGENT_TIMEOUT, got, response);
    if (!got)
      fail("no response to the first of two commands");
    void'(ring_check(response, 8, 1'b0, busy_address, 8'h00, seq_a, ALLOW_DONE));

    // Overflow flag of one column
    begin
      int column;
      int group;
      int tile;
      column = random_range(STREAM_SEQUENCE, 0, COLUMNS - 1);
      inject_return_port = random_range(STREAM_SEQUENCE, 0, 7);
      inject_return_vc = random_range(STREAM_SEQUENCE, 0, 3);
      inject_return_column = column;
      clk_wait_cycles(2);
      agent_overflow_expected[column] = 1'b1;
      clk_wait_cycles(8);
      ring_expect_done(0, 1'b0, AGENT_OVERFLOW, 8'h00);

      // The saturated count must not let a ninth flit go before a return
      tile = random_range(STREAM_SEQUENCE, 0, TILES - 1);
      group = -1;
      for (int g = 0; g < GROUPS; g++)
        if (group < 0 && int'(tile_model[tile].route(g, inject_return_vc)) == 8 * column + inject_return_port)
          group = g;
      if (group >= 0) begin
        return_delay_min = 300;
        return_delay_max = 300;
        for (int n = 0; n < 4; n++)
          queue_packet(tile, inject_return_vc, 64'h1 << group, 3, KIND_GOOD, 1'b0);
        drain(3000);
        return_delay_min = 0;
        return_delay_max = 4;
      end
    end

    // Time-out with the core clock stopped, then a busy node and late responses
    begin
      int         tile;
      int         other;
      logic [7:0] address;
      logic [7:0] other_address;
      // The timed-out node sits near the end of the chain, so its late
      // response reaches the agent well before the response from tile 0
      tile = random_range(STREAM_SEQUENCE, 5, 7);
      other = 0;
      address = 8'(random_range(STREAM_SEQUENCE, 0, 63));
      other_address = REG_ESCAPE_BASE + 8'(random_range(STREAM_SEQUENCE, 0, 63));
      @(negedge clk);
      clk_stop = 1'b1;
      ring_send(tile + 1, 1'b0, address, 8'h00, seq_a);
      ring_wait_response(AGENT_TIMEOUT + 200, got, response);
      if (!got)
        fail("no time-out answer with the core clock stopped");
      if (ring_cycle - ring_first_byte_cycle < AGENT_TIMEOUT)
        fail($sformatf("time-out answered after %0d ring cycles", ring_cycle - ring_first_byte_cycle));
      void'(ring_check(response, tile + 1, 1'b0, address, 8'h00, seq_a, ALLOW_ERROR));
      agent_timeouts_expected++;

      // The node still holds its handshake open
      ring_access(tile + 1, 1'b0, address, 8'h00, ALLOW_BUSY, status, value);

      // The late response of the timed-out read carries seq_a, so the next
      // command must carry the other sequence bit to be told apart
      if (ring_seq == seq_a)
        ring_seq = !ring_seq;
      ring_send(other + 1, 1'b0, other_address, 8'h00, seq_b);
      ring_wait_cycles(8);
      clk_stop = 1'b0;
      ring_wait_response(AGENT_TIMEOUT + 200, got, response);
      if (!got)
        fail("no response after the core clock restarted");
      void'(ring_check(response, other + 1, 1'b0, other_address, 8'h00, seq_b, ALLOW_DONE));
      ring_expect_quiet(60);
      ring_expect_done(0, 1'b0, AGENT_TIMEOUTS, 8'h00);
      ring_expect_done(0, 1'b1, AGENT_TIMEOUTS, 8'h00);
      ring_expect_done(0, 1'b0, AGENT_TIMEOUTS, 8'h00);
      ring_expect_done(tile + 1, 1'b0, address, 8'h00);
    end
    ring_expect_done(0, 1'b0, AGENT_OVERFLOW, 8'h00);
    late_response_sweep();
    reset_answer_sweep();
  endtask

  // A read of tile t times out with clk stopped. clk then restarts at an
  // offset from a command for tile t + 1, so that the command passes tile t
  // in each cycle around the late response that tile t sends. Only a time-out
  // lets a frame share the chain with a response, because the agent keeps
  // one command outstanding.
  task automatic late_response_sweep();
    bit             seq_late;
    bit             seq_next;
    bit             got;
    ring_response_t response;
    logic [7:0]     late_address;
    logic [7:0]     next_address;
    ring_period_ns = ring_load_ns;
    ring_wait_cycles(4);
    for (int t = 0; t < TILES - 1; t++)
      for (int offset = 2 * t + LATE_OFFSET_FIRST; offset < 2 * t + LATE_OFFSET_LAST; offset++) begin
        late_address = 8'(random_range(STREAM_SEQUENCE, 0, 63));
        next_address = REG_ESCAPE_BASE + 8'(random_range(STREAM_SEQUENCE, 0, 63));
        @(negedge clk);
        clk_stop = 1'b1;
        ring_send(t + 1, 1'b0, late_address, 8'h00, seq_late);
        ring_wait_response(AGENT_TIMEOUT + 200, got, response);
        if (!got)
          fail($sformatf("no time-out answer from tile %0d with the core clock stopped", t));
        void'(ring_check(response, t + 1, 1'b0, late_address, 8'h00, seq_late, ALLOW_ERROR));
        agent_timeouts_expected++;

        if (ring_seq == seq_late)
          ring_seq = !ring_seq;
        if (offset < 0) begin
          clk_stop = 1'b0;
          ring_wait_cycles(-offset);
          ring_send(t + 2, 1'b0, next_address, 8'h00, seq_next);
        end else begin
          ring_send(t + 2, 1'b0, next_address, 8'h00, seq_next);
          ring_wait_cycles(offset);
          clk_stop = 1'b0;
        end
        ring_wait_response(AGENT_TIMEOUT + 200, got, response);
        if (!got)
          fail($sformatf("no response from tile %0d after a late response of tile %0d", t + 1, t));
        void'(ring_check(response, t + 2, 1'b0, next_address, 8'h00, seq_next, ALLOW_DONE));
        ring_expect_quiet(24);
      end
    ring_expect_done(0, 1'b0, AGENT_TIMEOUTS, 8'h00);
    ring_expect_done(0, 1'b1, AGENT_TIMEOUTS, 8'h00);
    ring_period_ns = 10.0;
    ring_wait_cycles(4);
  endtask

  // A read of the tile times out with clk stopped, and rst_n falls. clk then
  // restarts offset ring cycles after a second read of the tile is sent, so
  // that the node answers the second read around the time that it sends the
  // not-ready answer to the first. The second read finds the handshake open
  // or the core in reset, and must be answered busy or not ready.
  task automatic reset_answer_trial(input int tile, input int offset, output int status);
    bit             seq_late;
    bit             seq_next;
    bit             got;
    ring_response_t response;
    logic [7:0]     address;
    longint         restart;

    address = 8'(random_range(STREAM_SEQUENCE, 0, 63));
    @(negedge clk);
    clk_stop = 1'b1;
    ring_send(tile + 1, 1'b0, address, 8'h00, seq_late);
    ring_wait_response(AGENT_TIMEOUT + 200, got, response);
    if (!got)
      fail($sformatf("no time-out answer from tile %0d with the core clock stopped", tile));
    void'(ring_check(response, tile + 1, 1'b0, address, 8'h00, seq_late, ALLOW_ERROR));
    agent_timeouts_expected++;

    // The reset takes hold only once clk runs again
    rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_fall = cycle;
    core_reset_fall_ns = $realtime;
    await_first_credit = 1'b0;
    scoreboard_clear();

    if (ring_seq == seq_late)
      ring_seq = !ring_seq;
    if (offset < 0) begin
      clk_stop = 1'b0;
      ring_wait_cycles(-offset);
      ring_send(tile + 1, 1'b0, address, 8'h00, seq_next);
    end else begin
      ring_send(tile + 1, 1'b0, address, 8'h00, seq_next);
      ring_wait_cycles(offset);
      clk_stop = 1'b0;
    end
    restart = cycle;

    ring_wait_response(AGENT_TIMEOUT + 200, got, response);
    if (!got)
      fail($sformatf("no answer from tile %0d after its late response, clk restarted at offset %0d", tile, offset));
    status = ring_status(response.frame[23:16]);
    if (status != RING_BUSY && status != RING_NOT_READY)
      fail($sformatf("tile %0d answered %h to a read that met its not-ready late response, clk restarted at offset %0d",
                     tile, response.frame, offset));
    void'(ring_check(response, tile + 1, 1'b0, address, 8'h00, seq_next, ALLOW_BUSY | ALLOW_NOT_READY));

    // Minimum reset length counted from the restart
    while (cycle - restart < CORE_RESET_CYCLES)
      @(negedge clk);
    core_reset_release();
    clk_wait_cycles(32);
    ring_expect_quiet(8);
  endtask

  // The restart offset at which tile 0's answer turns from not ready to busy
  // is searched first. Every tile then takes an offset just below it, moved
  // by two ring cycles per node, at which the answer leaves beside the late
  // response.
  task automatic reset_answer_sweep();
    int status;
    int low;
    int high;
    int middle;

    // ring_clk runs at the clk period, so that the phase between the two
    // clocks, and with it the turn, is the same in every trial
    ring_period_ns = clk_period_ns;
    ring_wait_cycles(4);
    low = ANSWER_OFFSET_LOW;
    high = ANSWER_OFFSET_HIGH;
    while (high - low > 1) begin
      middle = (low + high) / 2;
      reset_answer_trial(0, middle, status);
      if (status == RING_BUSY)
        high = middle;
      else
        low = middle;
    end
    for (int t = 0; t < TILES; t++)
      reset_answer_trial(t, high + 2 * t - ANSWER_BELOW_TURN, status);
    ring_expect_done(0, 1'b0, AGENT_TIMEOUTS, 8'h00);
    ring_expect_done(0, 1'b1, AGENT_TIMEOUTS, 8'h00);
    ring_period_ns = 10.0;
    ring_wait_cycles(4);
  endtask

  // ==========================================================================
  // Cases from the counterexamples of the protocol models
  // ==========================================================================

  function automatic int branches_expected(input int tile, input int vc);
    int count;
    count = 0;
    for (int c = 0; c < COLUMNS; c++)
      count += expect_queue[expect_index(tile, vc, c)].size();
    return count;
  endfunction

  function automatic bit returns_waiting(input int column, input int port, input int vc);
    foreach (return_queue[column][i])
      if (int'(return_queue[column][i].port) == port && int'(return_queue[column][i].vc) == vc)
        return 1'b1;
    return 1'b0;
  endfunction

  // Every packet of one tile and VC sent and every branch of it delivered
  task automatic wait_delivered(input string name, input int tile, input int vc, input int limit);
    int waited;
    waited = 0;
    while (send_queue[sender_index(tile, vc)].size() != 0 || branches_expected(tile, vc) != 0) begin
      if (waited >= limit)
        fail($sformatf("%s: tile %0d VC %0d not delivered within %0d cycles", name, tile, vc, limit));
      @(negedge clk);
      waited++;
    end
  endtask

  task automatic protocol_setting(input int return_delay);
    return_delay_min = return_delay;
    return_delay_max = return_delay;
    set_columns_ready(1000);
    link_gap_permille = 0;
    link_interleave = 1'b0;
  endtask

  // A head refused for credit, and by arbitration, with followers in flight
  task automatic follower_retry();
    longint delivered;
    int     waited;
    protocol_setting(1);
    withhold[held_index(0, 0, 0)] = 1'b1;
    queue_packet(1, 0, 64'h1, 3, KIND_GOOD, 1'b0);
    queue_packet(1, 0, 64'h1, 3, KIND_GOOD, 1'b0);
    queue_packet(1, 0, 64'h1, 2, KIND_GOOD, 1'b0);
    wait_delivered("follower_retry", 1, 0, 500);

    // Groups 0 to 2 give three requests for column 0 in consecutive cycles
    delivered = delivered_by_sender[sender_index(0, 0)];
    for (int n = 0; n < 4; n++)
      queue_packet(0, 0, 64'h7, 1, KIND_GOOD, 1'b0);
    clk_wait_cycles(100);
    if (delivered_by_sender[sender_index(0, 0)] != delivered)
      fail("follower_retry: a branch of tile 0 left behind a head without credit");
    withhold[held_index(0, 0, 0)] = 1'b0;
    waited = 0;
    while (returns_waiting(0, 0, 0)) begin
      if (waited++ > 100)
        fail("follower_retry: withheld returns not given back");
      @(negedge clk);
    end
    wait_delivered("follower_retry", 0, 0, 100);
    drain(2000);

    // Tile 2 on port 3 takes column 0 in the same cycles
    for (int n = 0; n < 8; n++) begin
      queue_packet(0, 0, 64'h7, 1, KIND_GOOD, 1'b0);
      queue_packet(2, 0, 64'h8, 1, KIND_GOOD, 1'b0);
    end
    wait_delivered("follower_retry", 0, 0, 400);
    drain(2000);
  endtask

  // Column 0 held while all tiles offer to it. In the first pass every tile
  // has two three-flit packets for one port and VC. A tile whose first packet
  // is granted and sent frees the payload slots and takes in its second
  // packet, so it returns at least three link credits while the column is
  // held, and a tile that is not granted returns at most one, for a header.
  // Two packets fill six places, the first flit moves into the output
  // register, and a third fills the buffer, so three tiles are granted.
  task automatic column_room();
    longint returns [TILES];
    int     granted;
    protocol_setting(1);
    for (int pass = 0; pass < 2; pass++) begin
      ready_permille[0] = 0;
      clk_wait_cycles(2);
      for (int t = 0; t < TILES; t++) begin
        returns[t] = link_credit_returns[t];
        if (pass == 0) begin
          for (int n = 0; n < 2; n++)
            queue_packet(t, t % VCS, 64'h1 << t, 3, KIND_GOOD, 1'b0);
        end else if (t < 4) begin
          for (int n = 0; n < 4; n++)
            queue_packet(t, t % VCS, 64'h1 << t, 1, KIND_GOOD, 1'b0);
        end else begin
          for (int n = 0; n < 3; n++)
            queue_packet(t, t % VCS, 64'h1 << t, 2, KIND_GOOD, 1'b0);
        end
      end
      clk_wait_cycles(60);
      granted = 0;
      for (int t = 0; t < TILES; t++)
        if (link_credit_returns[t] - returns[t] >= 3)
          granted++;
      if (pass == 0 && granted != 3)
        fail($sformatf("column_room: %0d three-flit packets granted to column 0 while it was held, expected 3",
                       granted));
      ready_permille[0] = 1000;
      drain(3000);
    end
  endtask

  // Escape packets pass minimal broadcasts that have no credit anywhere
  task automatic escape_past_starved_minimal();
    longint flits;
    int     quiet;
    int     waited;
    protocol_setting(2);
    link_interleave = 1'b1;
    for (int c = 0; c < COLUMNS; c++)
      for (int p = 0; p < 8; p++)
        for (int v = 0; v < 2; v++)
          withhold[held_index(c, p, v)] = 1'b1;
    for (int t = 0; t < 2; t++)
      for (int n = 0; n < 6; n++)
        queue_packet(t, n % 2, '1, 3, KIND_GOOD, 1'b0);

    // Links stop taking flits
    quiet = 0;
    waited = 0;
    flits = link_flits[0] + link_flits[1];
    while (quiet < 100) begin
      if (waited++ > 5000)
        fail("escape_past_starved_minimal: links of tiles 0 and 1 never stopped");
      clk_wait_cycles(1);
      if (link_flits[0] + link_flits[1] == flits)
        quiet++;
      else
        quiet = 0;
      flits = link_flits[0] + link_flits[1];
    end

    for (int t = 0; t < 2; t++)
      for (int n = 0; n < 20; n++)
        queue_packet(t, random_range(STREAM_PACKETS, 2, 3),
                     random_groups(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 4)),
                     random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
    waited = 0;
    while (send_queue[sender_index(0, 2)].size() + send_queue[sender_index(0, 3)].size() +
           send_queue[sender_index(1, 2)].size() + send_queue[sender_index(1, 3)].size() +
           branches_expected(0, 2) + branches_expected(0, 3) + branches_expected(1, 2) + branches_expected(1, 3) != 0) begin
      if (waited++ >= 2000)
        fail("escape_past_starved_minimal: escape packets not delivered within 2000 cycles");
      @(negedge clk);
    end
    for (int t = 0; t < 2; t++)
      for (int v = 0; v < 2; v++)
        if (send_queue[sender_index(t, v)].size() == 0 && branches_expected(t, v) == 0)
          fail($sformatf("escape_past_starved_minimal: tile %0d VC %0d drained without credit", t, v));
    foreach (withhold[i])
      withhold[i] = 1'b0;
    drain(20000);
  endtask

  // Offers from two tiles reach column 0 while it is busy after a grant
  task automatic column_busy();
    protocol_setting(1);
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 20; n++) begin
        queue_packet(1, 2, 64'h1, 3, KIND_GOOD, 1'b0);
        queue_packet(0, 0, 64'h2, (pass == 0) ? 2 : 1, KIND_GOOD, 1'b0);
      end
      drain(5000);
    end
  endtask

  // Offers for two idle columns in consecutive cycles from one tile. In the
  // second pass the other tiles send one-flit packets to both columns, so a
  // branch that left its tile late would meet another tile's flit there.
  task automatic offer_pacing();
    protocol_setting(1);
    link_in_order = 1'b1;
    for (int pass = 0; pass < 2; pass++) begin
      for (int n = 0; n < 8; n++) begin
        queue_packet(0, 0, 64'h1, 2, KIND_GOOD, 1'b0);
        queue_packet(0, 2, 64'h1 << 8, 1, KIND_GOOD, 1'b0);
      end
      for (int n = 0; n < 4; n++)
        queue_packet(0, 1, 64'h1 | (64'h1 << 8), 3, KIND_GOOD, 1'b0);
      if (pass == 1)
        for (int t = 1; t < TILES; t++)
          for (int n = 0; n < 12; n++)
            queue_packet(t, random_range(STREAM_PACKETS, 0, VCS - 1), 64'h1 << random_range(STREAM_PACKETS, 0, 15), 1,
                         KIND_GOOD, 1'b0);
      drain(5000);
    end
    link_in_order = 1'b0;
  endtask

  // Gaps of one to three cycles between the flits of tile 0's packets, with
  // tile 1 at link rate on column 0, then one packet at a time into the idle
  // block
  task automatic payload_gaps();
    protocol_setting(1);
    flit_gap_max[0] = 3;
    for (int n = 0; n < 12; n++)
      queue_packet(0, (n % 2) * 2, 64'h1 | (64'h1 << 8), random_range(STREAM_PACKETS, 2, 3), KIND_GOOD, 1'b0);
    for (int n = 0; n < 40; n++)
      queue_packet(1, 0, 64'h2, 1, KIND_GOOD, 1'b0);
    drain(5000);
    check_tail_latency = 1'b1;
    for (int n = 0; n < 8; n++) begin
      queue_packet(0, (n % 2) * 2, 64'h1 | (64'h1 << 8), 2 + (n / 2) % 2, KIND_GOOD, 1'b0);
      drain(1000);
    end
    check_tail_latency = 1'b0;
    flit_gap_max[0] = 0;
  endtask

  // Tile 0 holds column 0 with a run of three-flit branches to its eight
  // ports on VCs 0 and 1 while every other tile sends one-flit packets to a
  // port of it. With hold set, col_ready of column 0 is low for 100 cycles in
  // the middle of the run.
  task automatic holder_run(input bit hold);
    protocol_setting(1);
    for (int n = 0; n < 16; n++)
      queue_packet(0, n % 2, 64'hFF, 3, KIND_GOOD, 1'b0);
    for (int t = 1; t < TILES; t++) begin
      hold_until[t] = cycle + 40 + 10 * t;
      for (int n = 0; n < 3; n++)
        queue_packet(t, n % 2, 64'h1 << random_range(STREAM_PACKETS, 0, 7), 1, KIND_GOOD, 1'b0);
    end
    case_wait_longest = 0;
    if (hold) begin
      clk_wait_cycles(150);
      ready_permille[0] = 0;
      clk_wait_cycles(100);
      ready_permille[0] = 1000;
    end
    drain(5000);
    if (hold)
      $display("holder run with col_ready held low: longest wait %0d cycles", case_wait_longest);
    else
      $display("holder run: longest wait %0d cycles", case_wait_longest);
  endtask

  // A lone three-flit packet of tile 0 to port 0 of column 0 finds 2
  // credits and is refused. One withheld return is given back at an offset
  // from the packet's header on the link, so that it reaches the slice in
  // each cycle around the refusal, and the packet must still be granted.
  task automatic return_at_refusal();
    link_packet_t packet;
    longint       header;
    protocol_setting(1);
    withhold[held_index(0, 0, 0)] = 1'b1;
    for (int offset = REFUSAL_OFFSET_FIRST; offset <= REFUSAL_OFFSET_LAST; offset++) begin
      queue_packet(1, 0, 64'h1, 3, KIND_GOOD, 1'b0);
      queue_packet(1, 0, 64'h1, 3, KIND_GOOD, 1'b0);
      wait_delivered("return_at_refusal", 1, 0, 500);
      clk_wait_cycles(10);
      packet = build_packet(0, 0, 64'h1, 3, KIND_GOOD, 1'b0);
      header = cycle + 5;
      hold_until[0] = header;
      release_at[held_index(0, 0, 0)] = header + offset;
      push_packet(0, 0, packet);
      clk_wait_cycles(8);
      if (!header_cycle.exists(packet.key) || header_cycle[packet.key] != header)
        fail("return_at_refusal: the header was not on the link in the planned cycle");
      wait_delivered("return_at_refusal", 0, 0, 150);
      withhold[held_index(0, 0, 0)] = 1'b0;
      clk_wait_cycles(20);
      withhold[held_index(0, 0, 0)] = 1'b1;
    end
    withhold[held_index(0, 0, 0)] = 1'b0;
    drain(2000);
  endtask

  // Tile 0's minimal VC 0 is refused at port 0 of column 0, whose credit
  // comes back one in 16 cycles and goes to one-flit packets of tiles 1 to
  // 3, while its escape VC 2 sends to port 1 of the same column
  task automatic escape_beside_refused_minimal();
    int waited;
    protocol_setting(1);
    link_interleave = 1'b1;
    return_period[held_index(0, 0, 0)] = 16;
    wait_exempt[sender_index(0, 0)] = 1'b1;
    for (int n = 0; n < 8; n++)
      queue_packet(0, 0, 64'h1, 3, KIND_GOOD, 1'b0);
    for (int t = 1; t < 4; t++)
      for (int n = 0; n < 30; n++)
        queue_packet(t, 0, 64'h1, 1, KIND_GOOD, 1'b0);
    clk_wait_cycles(60);
    case_wait_longest = 0;
    for (int n = 0; n < 20; n++)
      queue_packet(0, 2, 64'h2, random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
    waited = 0;
    while (send_queue[sender_index(0, 2)].size() != 0 || branches_expected(0, 2) != 0) begin
      if (waited++ >= 2000)
        fail("escape_beside_refused_minimal: escape packets not delivered within 2000 cycles");
      @(negedge clk);
    end
    if (send_queue[sender_index(0, 0)].size() == 0 && branches_expected(0, 0) == 0)
      fail("escape_beside_refused_minimal: the minimal VC drained before the escape VC");
    $display("escape beside a refused minimal VC: longest escape wait %0d cycles", case_wait_longest);
    return_period[held_index(0, 0, 0)] = 0;
    drain(5000);
    wait_exempt[sender_index(0, 0)] = 1'b0;
  endtask

  // Tile 0 sends a three-flit packet on VC 0 to port 0 of a column among
  // one-flit packets of tiles 1 to 7. In the first eight passes, one for
  // each column, these go to the same port and VC, whose credit comes back
  // one in four cycles, and in the last to ports 1 to 7 of column 0, with
  // col_ready of column 0 high one cycle in four. The three-flit packet's
  // wait from the head of its queue is printed and not held to the limit.
  task automatic credit_trickle();
    int others_left;
    int column;
    int trickle_longest;
    protocol_setting(1);
    wait_exempt[sender_index(0, 0)] = 1'b1;
    trickle_longest = 0;
    for (int pass = 0; pass <= COLUMNS; pass++) begin
      column = (pass < COLUMNS) ? pass : 0;
      if (pass < COLUMNS)
        return_period[held_index(column, 0, 0)] = 4;
      else
        ready_period[0] = 4;
      for (int t = 1; t < TILES; t++)
        for (int n = 0; n < 20; n++)
          queue_packet(t, 0, (pass < COLUMNS) ? 64'h1 << (8 * column) : 64'h1 << t, 1, KIND_GOOD, 1'b0);
      hold_until[0] = cycle + 40;
      queue_packet(0, 0, 64'h1 << (8 * column), 3, KIND_GOOD, 1'b0);
      wait_exempt_longest = 0;
      wait_delivered("credit_trickle", 0, 0, 3000);
      // Top microarchitecture, section 3.7: once tile 0 is the oldest
      // waiter of the tight column, its port and VC are reserved and the
      // returned credits gather for it, so its packet leaves before half of
      // the one-flit packets of the other tiles on that port and VC (a return
      // every four cycles serves all of them in 560 cycles)
      if (pass < COLUMNS) begin
        others_left = 0;
        for (int t = 1; t < TILES; t++)
          others_left += send_queue[sender_index(t, 0)].size() + branches_expected(t, 0);
        if (2 * others_left < (TILES - 1) * 20)
          fail($sformatf("credit_trickle: at column %0d the three-flit packet left after %0d of the %0d one-flit packets on its port and VC",
                         column, (TILES - 1) * 20 - others_left, (TILES - 1) * 20));
      end
      for (int t = 1; t < TILES; t++)
        wait_delivered("credit_trickle", t, 0, 3000);
      return_period[held_index(column, 0, 0)] = 0;
      ready_period[0] = 0;
      drain(3000);
      if (pass < COLUMNS) begin
        if (wait_exempt_longest > trickle_longest)
          trickle_longest = wait_exempt_longest;
        if (pass == COLUMNS - 1)
          $display("FIGURE trickle_wait_cycles %0d", trickle_longest);
      end else
        $display("FIGURE slow_column_wait_cycles %0d", wait_exempt_longest);
    end
    wait_exempt[sender_index(0, 0)] = 1'b0;
  endtask

  // Top microarchitecture, section 3.3: a held tile that has waited 8 steps
  // keeps the reservation of its port and VC through the wakes, so with one
  // return every SPARSE_PERIOD cycles the three-flit packet leaves after a
  // few of the other tile's one-flit packets, on every column. Both tiles
  // are exempt from the wait limit, since the case withholds their credit.
  localparam int SPARSE_PERIOD = 50;
  localparam int SPARSE_SHORT  = 30;
  localparam int SPARSE_BEHIND = 14;

  task automatic credit_sparse();
    int others_left;
    int behind;
    int behind_most;
    protocol_setting(1);
    wait_exempt[sender_index(0, 0)] = 1'b1;
    wait_exempt[sender_index(1, 0)] = 1'b1;
    behind_most = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      return_period[held_index(column, 0, 0)] = SPARSE_PERIOD;
      for (int n = 0; n < SPARSE_SHORT; n++)
        queue_packet(1, 0, 64'h1 << (8 * column), 1, KIND_GOOD, 1'b0);
      hold_until[0] = cycle + 40;
      queue_packet(0, 0, 64'h1 << (8 * column), 3, KIND_GOOD, 1'b0);
      wait_delivered("credit_sparse", 0, 0, 4000);
      others_left = send_queue[sender_index(1, 0)].size() + branches_expected(1, 0);
      behind = SPARSE_SHORT - others_left;
      if (behind > behind_most)
        behind_most = behind;
      if (behind > SPARSE_BEHIND)
        fail($sformatf("credit_sparse: at column %0d the three-flit packet left after %0d of the %0d one-flit packets, at most %0d expected",
                       column, behind, SPARSE_SHORT, SPARSE_BEHIND));
      wait_delivered("credit_sparse", 1, 0, 4000);
      return_period[held_index(column, 0, 0)] = 0;
      drain(3000);
    end
    $display("FIGURE sparse_behind_packets %0d", behind_most);
    wait_exempt[sender_index(0, 0)] = 1'b0;
    wait_exempt[sender_index(1, 0)] = 1'b0;
  endtask

  // Cycle in which a packet's tail was on its link
  task automatic wait_tail(input string name, input int unsigned key, output longint tail);
    int waited;
    waited = 0;
    while (!tail_cycle.exists(key)) begin
      if (waited++ >= 200)
        fail($sformatf("%s: packet %h not sent within 200 cycles", name, key));
      @(negedge clk);
    end
    tail = tail_cycle[key];
  endtask

  // Cycle in which the armed branch header of a tile and VC was first shown
  task automatic wait_shown(input string name, input int tile, input int vc, input int limit, output longint shown);
    int waited;
    waited = 0;
    while (first_shown_armed[sender_index(tile, vc)]) begin
      if (waited++ >= limit)
        fail($sformatf("%s: no branch of tile %0d VC %0d within %0d cycles", name, tile, vc, limit));
      @(negedge clk);
    end
    shown = first_shown[sender_index(tile, vc)];
  endtask

  // Tile 0 holds a column with a run of three-flit branches to its eight
  // ports on VCs 0 to 2. A VC takes its next packet only once the last
  // branch of the one before has left, so the first packets go to 8, 5 and
  // 2 ports, and the VCs refill in turn while the others keep offering.
  // The run then has no gap in which a waiter is granted by rule 3 before
  // the column turns tight.
  localparam int RUN_PACKETS = 5;
  localparam int STEP_CYCLES = 16;

  function automatic void queue_holder_run(input int column);
    logic [63:0] ports;
    for (int n = 0; n < RUN_PACKETS; n++)
      for (int v = 0; v < 3; v++) begin
        ports = (n == 0) ? 64'hFF >> (3 * v) : 64'hFF;
        queue_packet(0, v, ports << (8 * column), 3, KIND_GOOD, 1'b0);
      end
  endfunction

  // Top microarchitecture, section 3.3: four waiters turn the column tight
  // at an age of 4 steps, so each of tiles 1 to 4 is granted within the
  // limit while tile 0's run still holds the column.
  task automatic four_waiters();
    link_packet_t packet [4];
    longint       tail [4];
    longint       shown;
    int           longest;
    protocol_setting(1);
    longest = 0;
    for (int column = 0; column < COLUMNS; column++) begin
      queue_holder_run(column);
      clk_wait_cycles(40);
      for (int t = 1; t <= 4; t++) begin
        packet[t - 1] = build_packet(t, 3, 64'h1 << (8 * column + t), 1, KIND_GOOD, 1'b0);
        first_shown_armed[sender_index(t, 3)] = 1'b1;
        push_packet(t, 3, packet[t - 1]);
      end
      for (int t = 1; t <= 4; t++)
        wait_tail("four_waiters", packet[t - 1].key, tail[t - 1]);
      for (int t = 1; t <= 4; t++) begin
        wait_shown("four_waiters", t, 3, 1000, shown);
        if (shown - tail[t - 1] > longest)
          longest = int'(shown - tail[t - 1]);
        if (shown > tail[t - 1] + TAIL_TO_COLUMN + WAIT_LIMIT)
          fail($sformatf("four_waiters: at column %0d tile %0d was shown %0d cycles after its tail, behind the holder's run",
                         column, t, shown - tail[t - 1]));
      end
      drain(3000);
    end
    $display("four waiters: shown at most %0d cycles after the tail", longest);
  endtask

  // Top microarchitecture, section 3.3: a lone waiter turns the column tight
  // at an age of 8 steps, and until then the holder keeps the column. Tile
  // 2's one-flit packet is refused at the earliest 5 cycles after its tail,
  // its age reaches 8 at least 7 steps later, and its header follows the
  // decision by 5 cycles. Tile 1 is refused for credit on port 0, VC 3 just
  // before the run and has no other VC for the column, so it is no waiter
  // there once its offers stop and must not make the column tight sooner.
  task automatic lone_waiter();
    link_packet_t packet;
    longint       tail;
    longint       shown;
    int           earliest;
    int           waited;
    protocol_setting(1);
    wait_exempt[sender_index(1, 3)] = 1'b1;
    earliest = 1000;
    for (int column = 0; column < COLUMNS; column++) begin
      withhold[held_index(column, 0, 3)] = 1'b1;
      for (int n = 0; n <= CREDIT_INIT; n++)
        queue_packet(1, 3, 64'h1 << (8 * column), 1, KIND_GOOD, 1'b0);
      waited = 0;
      while (send_queue[sender_index(1, 3)].size() != 0 || branches_expected(1, 3) > 1) begin
        if (waited++ >= 500)
          fail("lone_waiter: tile 1 did not use up its credit");
        @(negedge clk);
      end

      queue_holder_run(column);
      clk_wait_cycles(80);
      packet = build_packet(2, 3, 64'h4 << (8 * column), 1, KIND_GOOD, 1'b0);
      first_shown_armed[sender_index(2, 3)] = 1'b1;
      push_packet(2, 3, packet);
      wait_tail("lone_waiter", packet.key, tail);
      wait_shown("lone_waiter", 2, 3, 1000, shown);
      if (shown - tail < earliest)
        earliest = int'(shown - tail);
      if (shown < tail + TAIL_TO_COLUMN + 7 * STEP_CYCLES)
        fail($sformatf("lone_waiter: at column %0d tile 2 was shown %0d cycles after its tail, before its age reached 8 steps",
                       column, shown - tail));
      withhold[held_index(column, 0, 3)] = 1'b0;
      drain(3000);
    end
    $display("lone waiter: shown at least %0d cycles after the tail", earliest);
    wait_exempt[sender_index(1, 3)] = 1'b0;
  endtask

  // Top microarchitecture, section 3.6: a refusal for credit defers the VC
  // until a return reaches the port and VC of the refusal. On each column,
  // tile t uses 6 of the 8 credits of port t, VC 1 with the returns
  // withheld, and its third three-flit packet is refused. One return is
  // then given back to each port in turn, and only that return can wake
  // the tile.
  localparam int WAKE_SPACING = 20;
  localparam int WAKE_LIMIT   = 30;

  task automatic wake_by_port();
    longint given [TILES];
    longint shown;
    int     waited;
    protocol_setting(1);
    for (int column = 0; column < COLUMNS; column++) begin
      for (int t = 0; t < TILES; t++) begin
        withhold[held_index(column, t, 1)] = 1'b1;
        for (int n = 0; n < 3; n++)
          queue_packet(t, 1, 64'h1 << (8 * column + t), 3, KIND_GOOD, 1'b0);
      end
      waited = 0;
      for (int t = 0; t < TILES; t++)
        while (send_queue[sender_index(t, 1)].size() != 0 || branches_expected(t, 1) > 1) begin
          if (waited++ >= 500)
            fail("wake_by_port: the first two packets were not delivered");
          @(negedge clk);
        end

      clk_wait_cycles(WAKE_SPACING);
      for (int t = 0; t < TILES; t++) begin
        given[t] = cycle + 1 + WAKE_SPACING * t;
        release_at[held_index(column, t, 1)] = given[t];
        first_shown_armed[sender_index(t, 1)] = 1'b1;
      end
      for (int t = 0; t < TILES; t++) begin
        wait_shown("wake_by_port", t, 1, WAKE_SPACING * TILES + 200, shown);
        if (shown < given[t] || shown > given[t] + WAKE_LIMIT)
          fail($sformatf("wake_by_port: at column %0d tile %0d was shown %0d cycles after the return to its port",
                         column, t, shown - given[t]));
      end
      for (int t = 0; t < TILES; t++)
        withhold[held_index(column, t, 1)] = 1'b0;
      drain(3000);
    end
  endtask

  // Top microarchitecture, section 2.2: a candidate to the column of the
  // tile's last grant goes first, passing over the VC whose turn it is up to
  // three times in a row while the tile's offers are granted. Each tile
  // sends a three-flit broadcast to its own column on VC 0, and an escape
  // packet to the column four away arrives in the middle of it. The tile
  // offers one branch every three cycles, all granted, so at least three of
  // its VC 0 branches that were offered after the escape request reached
  // the queue come before the escape branch.
  localparam int PASSES = 3;

  task automatic vc_pass();
    link_packet_t packet [TILES];
    longint       tail [TILES];
    longint       escape_shown;
    int           passed;
    protocol_setting(1);
    for (int half = 0; half < 2; half++) begin
      for (int t = 0; t < TILES; t++) begin
        shown_log_cycle[t] = {};
        shown_log_vc[t] = {};
      end
      shown_log_on = 1'b1;
      for (int t = 4 * half; t < 4 * half + 4; t++)
        queue_packet(t, 0, 64'hFF << (8 * t), 3, KIND_GOOD, 1'b0);
      clk_wait_cycles(8);
      for (int t = 4 * half; t < 4 * half + 4; t++) begin
        packet[t] = build_packet(t, 2, 64'h1 << (8 * ((t + 4) % COLUMNS)), 3, KIND_GOOD, 1'b0);
        push_packet(t, 2, packet[t]);
      end
      for (int t = 4 * half; t < 4 * half + 4; t++)
        wait_tail("vc_pass", packet[t].key, tail[t]);
      drain(1000);
      shown_log_on = 1'b0;

      for (int t = 4 * half; t < 4 * half + 4; t++) begin
        escape_shown = -1;
        passed = 0;
        foreach (shown_log_vc[t][i])
          if (shown_log_vc[t][i] == 2)
            escape_shown = shown_log_cycle[t][i];
        foreach (shown_log_vc[t][i])
          if (shown_log_vc[t][i] == 0 && shown_log_cycle[t][i] >= tail[t] + TAIL_TO_COLUMN &&
              shown_log_cycle[t][i] < escape_shown)
            passed++;
        if (passed < PASSES)
          fail($sformatf("vc_pass: tile %0d sent %0d VC 0 branches ahead of its escape branch, %0d expected",
                         t, passed, PASSES));
      end
    end
  endtask

  task automatic test_protocol();
    $display("case follower_retry");
    follower_retry();
    $display("case column_room");
    column_room();
    $display("case escape_past_starved_minimal");
    escape_past_starved_minimal();
    $display("case column_busy");
    column_busy();
    $display("case offer_pacing");
    offer_pacing();
    $display("case payload_gaps");
    payload_gaps();
    $display("case holder_run");
    holder_run(1'b0);
    $display("case holder_run_held");
    holder_run(1'b1);
    $display("case return_at_refusal");
    return_at_refusal();
    $display("case escape_beside_refused_minimal");
    escape_beside_refused_minimal();
    $display("case credit_trickle");
    credit_trickle();
    $display("case credit_sparse");
    credit_sparse();
    $display("case four_waiters");
    four_waiters();
    $display("case lone_waiter");
    lone_waiter();
    $display("case wake_by_port");
    wake_by_port();
    $display("case vc_pass");
    vc_pass();
  endtask

  // Core traffic that keeps the block busy through a reset
  function automatic void queue_background(input int packets_per_tile);
    queue_random_traffic(packets_per_tile, 2, 100, 1, 3, 4'hF);
  endfunction

  // rst_n alone in mid-traffic
  task automatic test_reset_core();
    int             status;
    logic [7:0]     value;
    bit             seq;
    bit             got;
    ring_response_t response;
    return_delay_min = 0;
    return_delay_max = 12;
    set_columns_ready(800);
    link_gap_permille = 100;
    link_interleave = 1'b1;
    junk_enable = 1'b1;

    for (int round = 0; round < 3; round++) begin
      int tile;
      tile = random_range(STREAM_SEQUENCE, 0, TILES - 1);

      // Tables away from their reset values, then traffic through them
      route_write(tile, 1'b0, 5, 60);
      route_write(tile, 1'b1, 5, 33);
      ring_expect_done(tile + 1, 1'b1, REG_INJECT_BIT_B, 8'h77);
      queue_background(12);
      clk_wait_cycles(random_range(STREAM_SEQUENCE, 150, 400));

      // A write in its handshake as the reset arrives
      ring_send(tile + 1, 1'b1, REG_INJECT_BIT_A, 8'h3C, seq);
      ring_wait_cycles(2 * (tile + 1) + random_range(STREAM_SEQUENCE, 2, 8));
      core_reset_assert();
      if (round == 2) begin
        // Held longer, so that a command meets the core in reset
        core_reset_hold_ns = 120 * ring_period_ns;
        ring_wait_response(AGENT_TIMEOUT + 200, got, response);
        if (!got)
          fail("no response to a command that met the core reset");
        status = ring_check(response, tile + 1, 1'b1, REG_INJECT_BIT_A, 8'h3C, seq, ALLOW_DONE | ALLOW_NOT_READY);
        ring_access(random_range(STREAM_SEQUENCE, 1, TILES), 1'b0, 8'h00, 8'h00, ALLOW_NOT_READY, status, value);
        wait_core_reset_end();
      end else begin
        fork
          wait_core_reset_end();
          begin
            ring_wait_response(AGENT_TIMEOUT + 200, got, response);
            if (!got)
              fail("no response to a command that met the core reset");
            status = ring_check(response, tile + 1, 1'b1, REG_INJECT_BIT_A, 8'h3C, seq,
                                ALLOW_DONE | ALLOW_NOT_READY);
          end
        join
      end

      // Traffic is already queued for the first cycle after the reset, and a
      // command follows at once
      queue_background(8);
      ring_send(tile + 1, 1'b0, REG_INJECT_BIT_A, 8'h00, seq);
      ring_wait_response(AGENT_TIMEOUT + 200, got, response);
      if (!got)
        fail("no response to the first command after the core reset");
      status = ring_status(response.frame[23:16]);
      value = response.frame[7:0];
      if (status == RING_DONE && value != 8'h00 && value != 8'h3C)
        fail($sformatf("injection bit A reads %h after the core reset", value));
      tile_model[tile].inject_bit_a = 8'h00;
      if (status == RING_DONE)
        tile_model[tile].inject_bit_a = value;
      void'(ring_check(response, tile + 1, 1'b0, REG_INJECT_BIT_A, 8'h00, seq, ALLOW_DONE | ALLOW_NOT_READY));
      ring_expect_done(tile + 1, 1'b0, 8'd5, 8'h00);
      ring_expect_done(tile + 1, 1'b0, REG_ESCAPE_BASE + 8'd5, 8'h00);
      ring_expect_done(tile + 1, 1'b0, REG_INJECT_BIT_B, 8'h00);
      ring_expect_done(0, 1'b0, AGENT_OVERFLOW, 8'h00);
      drain(20000);
      ring_expect_done(tile + 1, 1'b1, REG_INJECT_BIT_A, 8'h00);
      check_agent_flags();
    end

    // Every tile in the middle of a branch when the reset takes hold. Each
    // tile sends three-flit packets to its own column, so no tile waits for
    // another and every branch queue stays full.
    set_columns_ready(1000);
    return_delay_min = 1;
    return_delay_max = 2;
    link_gap_permille = 0;
    for (int round = 0; round < 3; round++) begin
      for (int t = 0; t < TILES; t++)
        for (int n = 0; n < 30; n++)
          queue_packet(t, (n + round) % VCS, column_groups(t), 3, KIND_GOOD, 1'b0);
      clk_wait_cycles(100);
      check_agent_flags();
      clk_wait_cycles(1 + 4 * round + random_range(STREAM_SEQUENCE, 0, 2));
      core_reset();
      for (int t = 0; t < TILES; t++)
        for (int n = 0; n < 4; n++)
          queue_packet(t, n % VCS, column_groups(t) | column_groups(random_range(STREAM_PACKETS, 0, COLUMNS - 1)),
                       random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
      drain(20000);
      check_agent_flags();
    end
    reset_read_sweep();
    holder_reset();
    route_change();
  endtask

  // rst_n falls while tile 0 holds column 0 with a run of branches and the
  // other tiles wait for it
  task automatic holder_reset();
    $display("case holder_reset");
    protocol_setting(1);
    for (int n = 0; n < 16; n++)
      queue_packet(0, n % 2, 64'hFF, 3, KIND_GOOD, 1'b0);
    for (int t = 1; t < TILES; t++)
      for (int n = 0; n < 3; n++)
        queue_packet(t, n % 2, 64'h1 << random_range(STREAM_PACKETS, 0, 7), 1, KIND_GOOD, 1'b0);
    clk_wait_cycles(random_range(STREAM_SEQUENCE, 120, 160));
    core_reset();
    for (int t = 0; t < TILES; t++)
      for (int n = 0; n < 4; n++)
        queue_packet(t, n % VCS, 64'hFF | column_groups(random_range(STREAM_PACKETS, 0, COLUMNS - 1)),
                     random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
    drain(20000);
    check_agent_flags();
  endtask

  // Tile 0's minimal and escape entries of groups 0 to 3 move to column 7
  // over the ring while the other tiles' traffic runs, and tile 0 then sends
  // through them while that traffic goes on. The tile's own link is idle
  // while its entries change, and ring_clk runs fast so that the writes end
  // inside the traffic.
  task automatic route_change();
    $display("case route_change");
    return_delay_min = 0;
    return_delay_max = 8;
    set_columns_ready(1000);
    link_gap_permille = 100;
    link_interleave = 1'b1;
    for (int t = 1; t < TILES; t++)
      for (int n = 0; n < 40; n++)
        queue_packet(t, random_range(STREAM_PACKETS, 0, VCS - 1),
                     random_bitmap(STREAM_PACKETS) & (column_groups(0) | column_groups(7)) | 64'h1,
                     random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
    clk_wait_cycles(50);
    ring_period_ns = ring_load_ns;
    ring_wait_cycles(4);
    for (int g = 0; g < 4; g++) begin
      route_write(0, 1'b0, g, 56 + g);
      route_write(0, 1'b1, g, 60 + g);
    end
    ring_period_ns = 10.0;
    ring_wait_cycles(4);
    if (senders_idle())
      fail("route_change: the other tiles' traffic ended before the entries changed");
    for (int n = 0; n < 12; n++)
      queue_packet(0, random_range(STREAM_PACKETS, 0, VCS - 1), 64'hF | (random_bitmap(STREAM_PACKETS) & 64'hFF00),
                   random_range(STREAM_PACKETS, 1, 3), KIND_GOOD, 1'b0);
    drain(20000);
    for (int g = 0; g < 4; g++) begin
      ring_expect_done(1, 1'b0, 8'(g), 8'h00);
      ring_expect_done(1, 1'b0, REG_ESCAPE_BASE + 8'(g), 8'h00);
    end
  endtask

  // A read of a route entry at its reset value, with rst_n falling delay
  // cycles of clk after the command is sent. A done answer carries the
  // entry's value.
  task automatic reset_read_trial(input int tile, input int delay, output int status);
    bit             seq;
    bit             got;
    ring_response_t response;
    logic [7:0]     address;
    logic [7:0]     data;
    address = 8'(random_range(STREAM_SEQUENCE, 1, GROUPS - 1));
    data = 8'(random_word(STREAM_SEQUENCE));
    @(posedge ring_clk);
    ring_send(tile + 1, 1'b0, address, data, seq);
    clk_wait_cycles(delay);
    core_reset_assert();
    fork
      wait_core_reset_end();
      begin
        ring_wait_response(AGENT_TIMEOUT + 200, got, response);
        if (!got)
          fail($sformatf("no answer to a read of tile %0d with rst_n falling %0d cycles after it", tile, delay));
        status = ring_check(response, tile + 1, 1'b0, address, data, seq, ALLOW_DONE | ALLOW_NOT_READY);
      end
    join
    clk_wait_cycles(32);
  endtask

  // The delay at which tile 0's answer turns from not ready to done is
  // searched first, between a reset as the read is sent and one after its
  // answer. Every tile then takes a reset just after that point, moved by two
  // ring cycles per node, where the core has ended its part of the handshake
  // and the node has not yet seen it.
  task automatic reset_read_sweep();
    int             status;
    int             low;
    int             high;
    int             middle;
    int             hop;
    bit             seq;
    bit             got;
    ring_response_t response;
    longint         start;
    @(posedge ring_clk);
    ring_send(1, 1'b0, 8'd1, 8'h00, seq);
    start = cycle;
    ring_wait_response(AGENT_TIMEOUT + 200, got, response);
    if (!got)
      fail("no answer to a read of tile 0");
    void'(ring_check(response, 1, 1'b0, 8'd1, 8'h00, seq, ALLOW_DONE));
    low = 0;
    high = int'(cycle - start);
    while (high - low > 1) begin
      middle = (low + high) / 2;
      reset_read_trial(0, middle, status);
      if (status == RING_DONE)
        high = middle;
      else
        low = middle;
    end
    hop = int'(2.0 * ring_period_ns / clk_period_ns);
    for (int t = 0; t < TILES; t++)
      reset_read_trial(t, high + hop * t + READ_AFTER_TURN, status);
  endtask

  // Releases rst_n once the reset has lasted its length
  real core_reset_hold_ns;

  task automatic wait_core_reset_end();
    real remaining;
    remaining = core_reset_hold_ns - ($realtime - core_reset_fall_ns);
    if (remaining > 0.0)
      #(remaining);
    core_reset_release();
  endtask

  // ring_rst_n alone, in each cycle of a ring transfer in turn
  task automatic test_reset_ring();
    logic [7:0]     value;
    logic [7:0]     written;
    bit             seq;
    bit             got;
    ring_response_t response;
    longint         start;
    int             transfer;
    int             tile;
    return_delay_min = 0;
    return_delay_max = 8;
    set_columns_ready(900);
    link_gap_permille = 300;
    link_interleave = 1'b1;
    tile = random_range(STREAM_SEQUENCE, 3, TILES - 1);

    // Tables changed before the resets must survive them
    route_write(tile, 1'b0, 9, 50);
    route_write(tile, 1'b1, 9, 17);

    // Length of one transfer
    ring_wait_cycles(1);
    ring_send(tile + 1, 1'b1, REG_INJECT_BIT_A, 8'h11, seq);
    start = ring_cycle;
    ring_wait_response(AGENT_TIMEOUT + 200, got, response);
    if (!got)
      fail("no response to the first ring transfer");
    void'(ring_check(response, tile + 1, 1'b1, REG_INJECT_BIT_A, 8'h11, seq, ALLOW_DONE));
    transfer = int'(ring_cycle - start);

    for (int k = 0; k <= transfer; k++) begin
      bit answered;
      if (k % 8 == 0)
        queue_background(2);
      written = 8'(random_word(STREAM_SEQUENCE));
      ring_send(tile + 1, 1'b1, REG_INJECT_BIT_A, written, seq);
      ring_wait_cycles(k);
      ring_reset_assert();
      #(RING_RESET_CYCLES * ring_period_ns);
      ring_rst_n = 1'b1;
      ring_tx_queue = {};

      // A response can only have left before the reset took hold
      answered = 1'b0;
      if (ring_rx_queue.size() != 0) begin
        response = ring_rx_queue.pop_front();
        void'(ring_check(response, tile + 1, 1'b1, REG_INJECT_BIT_A, written, seq, ALLOW_DONE));
        answered = 1'b1;
      end

      // Access in the first ring cycle after the reset
      ring_send(0, 1'b0, AGENT_IDENTIFIER, 8'h00, seq);
      ring_wait_response(32, got, response);
      if (got)
        void'(ring_check(response, 0, 1'b0, AGENT_IDENTIFIER, 8'h00, seq, ALLOW_DONE));
      else
        ring_expect_done(0, 1'b0, AGENT_IDENTIFIER, 8'h00);

      // An unanswered write either completed or never happened
      ring_send(tile + 1, 1'b0, REG_INJECT_BIT_A, 8'h00, seq);
      ring_wait_response(AGENT_TIMEOUT + 200, got, response);
      if (!got)
        fail("no response to a read after the ring reset");
      value = response.frame[7:0];
      if (!answered && ring_status(response.frame[23:16]) == RING_DONE && value == written)
        tile_model[tile].inject_bit_a = written;
      void'(ring_check(response, tile + 1, 1'b0, REG_INJECT_BIT_A, 8'h00, seq, ALLOW_DONE));
      ring_expect_quiet(4);
    end

    ring_expect_done(tile + 1, 1'b0, 8'd9, 8'h00);
    ring_expect_done(tile + 1, 1'b0, REG_ESCAPE_BASE + 8'd9, 8'h00);
    drain(20000);
    route_readback();
  endtask

  // Every route entry of every tile, read with a data byte whose bits 5:0
  // are the inverse of the entry, which the read must ignore
  task automatic route_readback();
    logic [7:0] address;
    logic [7:0] entry;
    ring_period_ns = ring_table_ns;
    ring_wait_cycles(4);
    for (int t = 0; t < TILES; t++)
      for (int a = 0; a < 2 * GROUPS; a++) begin
        address = 8'(a);
        entry = tile_model[t].read(address);
        ring_expect_done(t + 1, 1'b0, address, {2'(random_word(STREAM_SEQUENCE)), ~entry[5:0]});
      end
    ring_period_ns = 10.0;
    ring_wait_cycles(4);
  endtask

  // Both resets together in mid-traffic
  task automatic test_reset_both();
    int         status;
    logic [7:0] value;
    return_delay_min = 0;
    return_delay_max = 12;
    set_columns_ready(850);
    link_gap_permille = 100;
    link_interleave = 1'b1;
    junk_enable = 1'b1;
    for (int round = 0; round < 3; round++) begin
      int tile;
      bit seq;
      tile = random_range(STREAM_SEQUENCE, 0, TILES - 1);
      route_write(tile, 1'b0, 20, 3);
      queue_background(10);
      clk_wait_cycles(random_range(STREAM_SEQUENCE, 100, 400));
      ring_send(tile + 1, 1'b0, 8'd20, 8'h00, seq);
      ring_wait_cycles(random_range(STREAM_SEQUENCE, 0, 12));
      both_reset();
      ring_rx_queue = {};
      ring_rx_count = 0;

      // First cycle after both resets
      queue_background(8);
      ring_send(0, 1'b0, AGENT_IDENTIFIER, 8'h00, seq);
      begin
        bit got;
        ring_response_t response;
        ring_wait_response(32, got, response);
        if (got)
          void'(ring_check(response, 0, 1'b0, AGENT_IDENTIFIER, 8'h00, seq, ALLOW_DONE));
      end
      ring_access(tile + 1, 1'b0, 8'd20, 8'h00, ALLOW_DONE | ALLOW_NOT_READY, status, value);
      ring_expect_done(tile + 1, 1'b0, 8'd20, 8'h00);
      ring_expect_done(0, 1'b0, AGENT_TIMEOUTS, 8'h00);
      drain(20000);
    end
  endtask

  // One packet from every tile, queued before the start-up reset ends, so
  // that its header goes out with the first credit. Each tile sends to its
  // own column, so every first branch sees the latency of the idle block,
  // and every VC is taken by two tiles.
  function automatic void queue_start_state();
    logic [63:0] bitmap;
    int          first_vc;
    first_vc = random_range(STREAM_PACKETS, 0, VCS - 1);
    for (int t = 0; t < TILES; t++) begin
      bitmap = random_bitmap(STREAM_PACKETS) & column_groups(t);
      if (bitmap == '0)
        bitmap = 64'h1 << (8 * t + random_range(STREAM_PACKETS, 0, 7));
      queue_packet(t, (t + first_vc) % VCS, bitmap, 1, KIND_GOOD, 1'b0);
    end
    check_latency = 1'b1;
  endfunction

  // First packets after the start-up reset from the power-up state
  task automatic test_start_state();
    drain(2000);
    check_latency = 1'b0;
    if (latency_samples != TILES)
      fail($sformatf("%0d of %0d first packets gave a latency sample", latency_samples, TILES));
    latency_singles();
    latency_after_arbitration();
    $display("case waiting count reset");
    waiting_count_reset();
    $display("FIGURE first_branch_cycles %0d", latency_worst);
  endtask

  // Flits of every tile and VC on the column buses over the window, with
  // the withheld returns given back release_after cycles into it when that
  // is not negative
  task automatic vc_window(input int release_after, output longint flits [TILES*VCS]);
    clk_wait_cycles(STARVED_SETTLE);
    foreach (column_flits_by_sender[i])
      column_flits_by_sender[i] = 0;
    measure_active = 1'b1;
    if (release_after >= 0) begin
      clk_wait_cycles(release_after);
      starved_release = cycle;
      for (int t = 0; t < TILES; t++)
        first_shown_armed[sender_index(t, starved_vc)] = 1'b1;
      foreach (withhold[i])
        withhold[i] = 1'b0;
      clk_wait_cycles(STARVED_WINDOW - release_after);
    end else begin
      clk_wait_cycles(STARVED_WINDOW);
    end
    measure_active = 1'b0;
    foreach (flits[i])
      flits[i] = column_flits_by_sender[i];
    keep_front_packets();
  endtask

  // Every tile sends three-flit packets to ports 1 to 7 of its own column on
  // the three VCs other than starved_vc, first alone and then beside four
  // packets of starved_vc to port 0, whose returns are withheld. After its 8
  // credits every offer of starved_vc is refused, until the returns are given
  // back in the middle of the window.
  int  starved_vc;
  longint starved_release;

  task automatic starved_vc_case(input int vc, inout int worst_ratio, inout int worst_wait);
    longint alone [TILES*VCS];
    longint beside [TILES*VCS];
    longint first_return;
    int     ratio;
    int     waited;
    int     held;
    starved_vc = vc;
    for (int pass = 0; pass < 2; pass++) begin
      for (int t = 0; t < TILES; t++) begin
        if (pass == 1) begin
          withhold[held_index(t, 0, vc)] = 1'b1;
          for (int n = 0; n < 4; n++)
            queue_packet(t, vc, 64'h1 << (8 * t), 3, KIND_GOOD, 1'b0);
        end
        for (int n = 0; n < STARVED_PACKETS; n++)
          for (int v = 0; v < VCS; v++)
            if (v != vc)
              queue_packet(t, v, 64'hFE << (8 * t), 3, KIND_GOOD, 1'b0);
      end
      if (pass == 0) begin
        vc_window(-1, alone);
      end else begin
        vc_window(STARVED_WINDOW / 2, beside);
        for (int t = 0; t < TILES; t++)
          wait_delivered("starved VC", t, vc, 2000);
      end
      drain(20000);
    end

    // Each loaded VC against its own rate alone
    for (int t = 0; t < TILES; t++)
      for (int v = 0; v < VCS; v++) begin
        if (v == vc)
          continue;
        if (alone[sender_index(t, v)] == 0)
          fail($sformatf("starved VC %0d: tile %0d VC %0d sent nothing alone", vc, t, v));
        ratio = int'((beside[sender_index(t, v)] * 1000) / alone[sender_index(t, v)]);
        $display("starved VC %0d: tile %0d VC %0d sent %0d flits beside it and %0d alone", vc, t, v,
                 beside[sender_index(t, v)], alone[sender_index(t, v)]);
        if (ratio < worst_ratio)
          worst_ratio = ratio;
        if (ratio < STARVED_RATIO)
          fail($sformatf("starved VC %0d: tile %0d VC %0d kept %0d per mille of its rate alone, the limit is %0d",
                         vc, t, v, ratio, STARVED_RATIO));
      end

    // Next grant of the starved VC from the first credit given back
    for (int t = 0; t < TILES; t++) begin
      held = held_index(t, 0, vc);
      first_return = -1;
      for (int i = 0; i < return_log[held].size(); i++)
        if (first_return < 0 && return_log[held][i] >= starved_release)
          first_return = return_log[held][i];
      if (first_return < 0 || first_shown_armed[sender_index(t, vc)])
        fail($sformatf("starved VC %0d: tile %0d got no credit or no grant after the release", vc, t));
      waited = int'(first_shown[sender_index(t, vc)] - GRANT_TO_COLUMN - first_return);
      if (waited > worst_wait)
        worst_wait = waited;
      if (waited > WAIT_LIMIT)
        fail($sformatf("starved VC %0d: tile %0d granted %0d cycles after its first credit came back, the limit is %0d",
                       vc, t, waited, WAIT_LIMIT));
    end
  endtask

  // A minimal and an escape VC starved in turn beside the other three
  task automatic starved_vcs();
    int worst_ratio;
    int worst_wait;
    $display("case starved_vcs");
    protocol_setting(1);
    link_interleave = 1'b1;
    worst_ratio = 1000;
    worst_wait = 0;
    starved_vc_case(0, worst_ratio, worst_wait);
    starved_vc_case(2, worst_ratio, worst_wait);
    $display("FIGURE starved_vc_ratio_permille %0d", worst_ratio);
    $display("FIGURE starved_vc_wait_cycles %0d", worst_wait);
  endtask

  // ==========================================================================
  // Arbitration and branch queue cases
  // ==========================================================================

  // Virus traffic with the reset route tables: cycles from the last tile's
  // start to the first window, the windows, those left out of the settled
  // figure, packets per VC and tile, which outlast the run, one rotation of
  // the columns, and the slowest tile's lowest rate from offset starts
  localparam int     LOCK_SETTLE     = 1000;
  localparam int     LOCK_WINDOW     = 1000;
  localparam int     LOCK_WINDOWS    = 8;
  localparam int     LOCK_SETTLED    = 5;
  localparam int     LOCK_PACKETS    = 36;
  localparam int     LOCK_ROTATION   = COLUMNS * 8 * 2 * 3;
  localparam int     LOCK_LATE_LIMIT = 900;
  localparam longint HOLD_FOREVER    = 64'h7FFF_FFFF_FFFF_FFFF;

  // Common start: cycles counted from the start, the sliding window, the
  // first and last window starts, and the slowest tile's fewest flits in
  // any of those windows
  localparam int LOCK_SPAN         = 10000;
  localparam int LOCK_SPAN_WINDOW  = 3000;
  localparam int LOCK_SPAN_FIRST   = 4000;
  localparam int LOCK_SPAN_LAST    = 7000;
  localparam int LOCK_STEP_FLITS   = 2968;

  // Trickled credit and slow column: run length, and what the long packets
  // of tile 2 must reach in it
  localparam int FAULT_RUN_CYCLES   = 20000;
  localparam int TRICKLE_PERIOD     = 50;
  localparam int TRICKLE_LONG_MIN   = 40;
  localparam int TRICKLE_BEHIND_MAX = 70;
  localparam int SLOW_WINDOW        = 2000;

  // Hot spot: cycles of each phase of the credit return delay, the delay
  // ranges of the phases after the first, cycles of traffic, packets queued
  // per tile, which outlast them, and the cycles without movement, with
  // every credit home, that count as stopped
  localparam int HOT_PHASE_CYCLES = 800;
  localparam int HOT_PHASES       = 11;
  localparam int HOT_DELAY_LOW  [HOT_PHASES] = '{2, 3, 4, 5, 6, 7, 8, 9, 10, 11, 12};
  localparam int HOT_DELAY_HIGH [HOT_PHASES] = '{3, 5, 4, 6, 8, 7, 9, 11, 10, 12, 14};
  localparam int HOT_RUN_CYCLES   = 16000;
  localparam int HOT_PACKETS      = 1000;
  localparam int STOP_CYCLES      = 6000;

  // Stopped column: cycles to the fall of col_ready, of the count after it
  // rises and of the drain at most, and the ranges of the drawn spacing of
  // the kept returns and of the stop
  localparam int STOPPED_FALL          = 600;
  localparam int STOPPED_WINDOW        = 3000;
  localparam int STOPPED_DRAIN         = 20000;
  localparam int STOPPED_SPACING_FIRST = 1;
  localparam int STOPPED_SPACING_LAST  = 30;
  localparam int STOPPED_STOP_FIRST    = 20;
  localparam int STOPPED_STOP_LAST     = 320;

  // VC withheld: cycles before and of the window, packets per loaded VC and
  // tile, and the lowest share of the rate alone
  localparam int WITHHELD_SETTLE  = 1000;
  localparam int WITHHELD_WINDOW  = 4000;
  localparam int WITHHELD_PACKETS = 32;
  localparam int WITHHELD_RATIO   = 950;

  // Every tile sends three-flit broadcasts back to back on two VCs, with the
  // reset route tables, from a start after a core reset. Each tile's flits
  // on the column buses are counted over windows of 1,000 cycles, from
  // LOCK_SETTLE cycles after the last tile has started. When the tiles start
  // together they are also counted cycle by cycle for LOCK_SPAN cycles from
  // the start, and the run is judged on the fewest flits of any tile in a
  // window of LOCK_SPAN_WINDOW cycles starting LOCK_SPAN_FIRST to
  // LOCK_SPAN_LAST cycles after the start. Otherwise it is judged on the
  // slowest tile's settled rate.
  task automatic lockstep_run(input int vc_first, input int vc_second, input int delay, input int offsets [TILES]);
    longint flits [TILES];
    longint counted [TILES];
    longint lowest [TILES];
    longint highest [TILES];
    longint settled [TILES];
    longint window;
    int     latest;
    int     slowest;
    int     slowest_settled;
    int     settled_permille;
    int     permille;
    bit     common;
    int     span_count;
    int     fewest;
    int     fewest_tile;
    int     fewest_start;

    core_reset();
    protocol_setting(1);
    link_alternate = 1'b1;
    link_interleave = $test$plusargs("interleave");
    wait_limit_off = 1'b1;
    latest = 0;
    for (int t = 0; t < TILES; t++) begin
      hold_until[t] = HOLD_FOREVER;
      last_link_vc[t] = vc_second;
      start_offset[t] = offsets[t];
      if (offsets[t] > latest)
        latest = offsets[t];
      for (int n = 0; n < LOCK_PACKETS; n++) begin
        queue_packet(t, vc_first, '1, 3, KIND_GOOD, 1'b1);
        queue_packet(t, vc_second, '1, 3, KIND_GOOD, 1'b1);
      end
    end
    common = (latest == 0);
    start_vcs[0] = vc_first;
    start_vcs[1] = vc_second;
    start_delay = delay;
    start_armed = 1'b1;
    while (start_armed)
      clk_wait_cycles(1);
    $display("VCs %0d and %0d, start in cycle %0d, %0d cycles after the last credit's pulse, last tile %0d cycles later",
             vc_first, vc_second, start_cycle, delay, latest);
    $display("senders %s", link_interleave ? "alternate their VCs flit by flit" : "finish a packet before the other VC");
    $display("FIGURE lockstep_start_cycles %0d", delay);

    // The settled window and the span are counted by the cycle of each
    // take, the settled window from LOCK_SETTLED windows after the first
    settled_first = start_cycle + latest + LOCK_SETTLE + LOCK_SETTLED * LOCK_WINDOW;
    settled_end = settled_first + (LOCK_WINDOWS - LOCK_SETTLED) * LOCK_WINDOW;
    for (int t = 0; t < TILES; t++)
      settled_flits_by_tile[t] = 0;
    if (common) begin
      span_flits = new[TILES * LOCK_SPAN];
      span_first = start_cycle;
      span_end = start_cycle + LOCK_SPAN;
    end

    clk_wait_cycles(int'(start_cycle + latest + LOCK_SETTLE - cycle));
    for (int t = 0; t < TILES; t++) begin
      column_flits_by_tile[t] = 0;
      counted[t] = 0;
      lowest[t] = LOCK_WINDOW;
      highest[t] = 0;
    end
    measure_start = cycle;
    measure_active = 1'b1;
    for (int w = 0; w < LOCK_WINDOWS; w++) begin
      clk_wait_cycles(LOCK_WINDOW);
      for (int t = 0; t < TILES; t++) begin
        window = column_flits_by_tile[t] - counted[t];
        counted[t] = column_flits_by_tile[t];
        if (window < lowest[t])
          lowest[t] = window;
        if (window > highest[t])
          highest[t] = window;
      end
    end
    measure_active = 1'b0;
    measure_end = cycle;

    slowest = 0;
    for (int t = 0; t < TILES; t++) begin
      flits[t] = column_flits_by_tile[t];
      if (flits[t] < flits[slowest])
        slowest = t;
      $display("tile %0d: %0d flits in %0d cycles, %0d to %0d in a window of %0d", t, flits[t],
               measure_end - measure_start, lowest[t], highest[t], LOCK_WINDOW);
    end
    permille = int'((flits[slowest] * 1000) / (LOCK_WINDOW * LOCK_WINDOWS));
    $display("FIGURE lockstep_permille %0d", permille);
    $display("FIGURE lockstep_window_permille %0d", lowest[slowest] * 1000 / LOCK_WINDOW);
    $display("FIGURE lockstep_slowest_tile %0d", slowest);

    // The settled figure is the slowest tile's mean over the last 3,000
    // cycles, once the train has had time to form, with one three-flit
    // branch allowed for the branches cut at the ends of the window
    slowest_settled = 0;
    for (int t = 0; t < TILES; t++) begin
      settled[t] = settled_flits_by_tile[t];
      if (settled[t] < settled[slowest_settled])
        slowest_settled = t;
    end
    settled_permille = int'((settled[slowest_settled] + 3) * 1000 / (settled_end - settled_first));
    $display("settled window: cycles %0d to %0d, %0d to %0d after the start", settled_first, settled_end - 1,
             settled_first - start_cycle, settled_end - start_cycle);
    $display("FIGURE lockstep_settled_flits %0d", settled[slowest_settled]);
    $display("FIGURE lockstep_settled_permille %0d", settled_permille);
    $display("FIGURE lockstep_settled_tile %0d", slowest_settled);

    // Sliding windows over the span. A sender that runs dry inside the span
    // would lower the count, so every queue must still hold a packet.
    if (common) begin
      while (cycle < span_end)
        clk_wait_cycles(1);
      for (int i = 0; i < TILES * VCS; i++)
        if ((i % VCS == vc_first || i % VCS == vc_second) && send_queue[i].size() == 0)
          fail($sformatf("tile %0d VC %0d ran out of packets within %0d cycles of the start", i / VCS, i % VCS,
                         LOCK_SPAN));
      fewest = LOCK_SPAN_WINDOW + 1;
      fewest_tile = 0;
      fewest_start = LOCK_SPAN_FIRST;
      for (int t = 0; t < TILES; t++) begin
        span_count = 0;
        for (int c = LOCK_SPAN_FIRST; c < LOCK_SPAN_FIRST + LOCK_SPAN_WINDOW; c++)
          span_count += span_flits[t * LOCK_SPAN + c];
        for (int first = LOCK_SPAN_FIRST; first <= LOCK_SPAN_LAST; first++) begin
          if (first > LOCK_SPAN_FIRST)
            span_count += span_flits[t * LOCK_SPAN + first + LOCK_SPAN_WINDOW - 1] -
                          span_flits[t * LOCK_SPAN + first - 1];
          if (span_count < fewest) begin
            fewest = span_count;
            fewest_tile = t;
            fewest_start = first;
          end
        end
      end
      span_first = 0;
      span_end = 0;
      $display("windows of %0d cycles starting %0d to %0d cycles after the start: fewest flits from tile %0d",
               LOCK_SPAN_WINDOW, LOCK_SPAN_FIRST, LOCK_SPAN_LAST, fewest_tile);
      $display("in the window starting %0d cycles after the start (cycle %0d)", fewest_start,
               start_cycle + fewest_start);
      $display("FIGURE lockstep_window_flits %0d", fewest);
    end
    keep_front_packets();
    drain(20000);
    if (common && fewest < LOCK_STEP_FLITS)
      fail($sformatf("tile %0d sent %0d flits in the %0d cycles from %0d cycles after the start, the limit is %0d",
                     fewest_tile, fewest, LOCK_SPAN_WINDOW, fewest_start, LOCK_STEP_FLITS));
    if (!common && settled_permille < LOCK_LATE_LIMIT)
      fail($sformatf("tile %0d sent %0d flits per 1,000 cycles once settled, the limit is %0d", slowest_settled,
                     settled_permille, LOCK_LATE_LIMIT));
  endtask

  // +start_cycles counts from the cycle of the last credit's pulse, and
  // +start_delay from the cycle after it, in which the sender holds it
  function automatic int lockstep_delay();
    int delay;
    if ($value$plusargs("start_cycles=%d", delay)) begin
      if (delay < 0)
        fail("start_cycles must not be negative");
      return delay;
    end
    if (!$value$plusargs("start_delay=%d", delay))
      delay = 1;
    if (delay < 0)
      fail("start_delay must not be negative");
    return delay + 1;
  endfunction

  // Tiles in step, on VCs 2 and 3 unless +vc_first and +vc_second name
  // another pair
  task automatic test_lockstep();
    int offsets [TILES];
    int vc_first;
    int vc_second;
    if (!$value$plusargs("vc_first=%d", vc_first))
      vc_first = 2;
    if (!$value$plusargs("vc_second=%d", vc_second))
      vc_second = 3;
    if (vc_first < 0 || vc_first >= VCS || vc_second < 0 || vc_second >= VCS || vc_first == vc_second)
      fail($sformatf("VCs %0d and %0d are not two VCs of the link", vc_first, vc_second));
    foreach (offsets[t])
      offsets[t] = 0;
    lockstep_run(vc_first, vc_second, lockstep_delay(), offsets);
  endtask

  // Tile 7 a cycle late on VCs 3 and 0
  task automatic test_lockstep_late();
    int offsets [TILES];
    foreach (offsets[t])
      offsets[t] = 0;
    offsets[TILES - 1] = 1;
    lockstep_run(3, 0, lockstep_delay(), offsets);
  endtask

  // One draw of start offsets within a rotation of the columns, on a pair of
  // VCs drawn with them
  task automatic test_lockstep_offsets();
    int    offsets [TILES];
    int    vc_first;
    int    vc_second;
    string line;
    vc_first = random_range(STREAM_OFFSETS, 0, VCS - 1);
    vc_second = (vc_first + random_range(STREAM_OFFSETS, 1, VCS - 1)) % VCS;
    line = "";
    foreach (offsets[t]) begin
      offsets[t] = random_range(STREAM_OFFSETS, 0, LOCK_ROTATION - 1);
      line = {line, $sformatf(" %0d", offsets[t])};
    end
    $display("draw: VCs %0d and %0d, offsets%s", vc_first, vc_second, line);
    lockstep_run(vc_first, vc_second, lockstep_delay(), offsets);
  endtask

  // Tile 2 sends three-flit packets and tile 5 one-flit packets to port 10 on
  // VC 1, whose credits come back one in trickle_period cycles. Each
  // three-flit packet is counted with the one-flit packets delivered since
  // the one before it, and the packet still waiting at the end with those
  // delivered since the last.
  task automatic test_trickle_long();
    int     period;
    int     held;
    int     long_sender;
    int     short_sender;
    longint long_first;
    longint short_first;
    longint long_seen;
    longint short_mark;
    longint behind;
    longint behind_worst;
    longint end_cycle;
    if (!$value$plusargs("trickle_period=%d", period))
      period = TRICKLE_PERIOD;
    protocol_setting(1);
    wait_limit_off = 1'b1;
    held = held_index(1, 2, 1);
    return_period[held] = period;
    long_sender = sender_index(2, 1);
    short_sender = sender_index(5, 1);
    for (int n = 0; n < FAULT_RUN_CYCLES / period / 3 + 16; n++)
      queue_packet(2, 1, 64'h1 << 10, 3, KIND_GOOD, 1'b0);
    for (int n = 0; n < FAULT_RUN_CYCLES / period + 16; n++)
      queue_packet(5, 1, 64'h1 << 10, 1, KIND_GOOD, 1'b0);

    long_first = delivered_by_sender[long_sender];
    short_first = delivered_by_sender[short_sender];
    long_seen = long_first;
    short_mark = short_first;
    behind_worst = 0;
    end_cycle = cycle + FAULT_RUN_CYCLES;
    while (cycle < end_cycle) begin
      clk_wait_cycles(1);
      if (delivered_by_sender[long_sender] != long_seen) begin
        long_seen = delivered_by_sender[long_sender];
        behind = delivered_by_sender[short_sender] - short_mark;
        short_mark = delivered_by_sender[short_sender];
        if (behind > behind_worst)
          behind_worst = behind;
      end
    end
    behind = delivered_by_sender[short_sender] - short_mark;
    if (behind > behind_worst)
      behind_worst = behind;

    $display("credit of port 10 VC 1 one in %0d cycles: tile 2 delivered %0d three-flit packets and tile 5 %0d one-flit packets in %0d cycles",
             period, long_seen - long_first, delivered_by_sender[short_sender] - short_first, FAULT_RUN_CYCLES);
    $display("FIGURE trickle_long_packets %0d", long_seen - long_first);
    $display("FIGURE trickle_short_packets %0d", delivered_by_sender[short_sender] - short_first);
    $display("FIGURE trickle_long_behind %0d", behind_worst);
    keep_front_packets();
    return_period[held] = 0;
    drain(20000);
    if (long_seen - long_first < TRICKLE_LONG_MIN)
      fail($sformatf("tile 2 delivered %0d three-flit packets in %0d cycles, at least %0d expected",
                     long_seen - long_first, FAULT_RUN_CYCLES, TRICKLE_LONG_MIN));
    if (behind_worst > TRICKLE_BEHIND_MAX)
      fail($sformatf("a three-flit packet of tile 2 waited behind %0d one-flit packets, at most %0d allowed",
                     behind_worst, TRICKLE_BEHIND_MAX));
  endtask

  // Tile 2 sends three-flit packets to port 0 of a column and other tiles
  // one-flit packets to its other ports, all on VC 0, with col_ready of the
  // column high one cycle in period. short_port gives each tile's port, or
  // -1 for an idle tile. Deliveries of every loaded tile are counted over
  // windows of SLOW_WINDOW cycles.
  task automatic slow_column_run(input int column, input int period, input int short_port [TILES],
                                 input int long_min, input bit every_window);
    longint first [TILES];
    longint counted [TILES];
    longint fewest;
    longint window;
    longint short_total;
    longint long_total;
    if ($value$plusargs("ready_period=%d", period))
      $display("col_ready period set to %0d", period);
    protocol_setting(1);
    wait_limit_off = 1'b1;
    ready_period[column] = period;
    for (int n = 0; n < FAULT_RUN_CYCLES / period / 3 + 16; n++)
      queue_packet(2, 0, 64'h1 << (8 * column), 3, KIND_GOOD, 1'b0);
    for (int t = 0; t < TILES; t++)
      if (short_port[t] >= 0)
        for (int n = 0; n < FAULT_RUN_CYCLES / period + 16; n++)
          queue_packet(t, 0, 64'h1 << short_port[t], 1, KIND_GOOD, 1'b0);

    for (int t = 0; t < TILES; t++) begin
      first[t] = delivered_by_sender[sender_index(t, 0)];
      counted[t] = first[t];
    end
    fewest = FAULT_RUN_CYCLES;
    for (int w = 0; w < FAULT_RUN_CYCLES / SLOW_WINDOW; w++) begin
      clk_wait_cycles(SLOW_WINDOW);
      for (int t = 0; t < TILES; t++)
        if (t == 2 || short_port[t] >= 0) begin
          window = delivered_by_sender[sender_index(t, 0)] - counted[t];
          counted[t] = delivered_by_sender[sender_index(t, 0)];
          if (window < fewest)
            fewest = window;
        end
    end

    short_total = 0;
    for (int t = 0; t < TILES; t++)
      if (short_port[t] >= 0) begin
        short_total += counted[t] - first[t];
        $display("tile %0d: %0d one-flit packets to port %0d", t, counted[t] - first[t], short_port[t]);
      end
    long_total = counted[2] - first[2];
    $display("col_ready of column %0d high one cycle in %0d: tile 2 delivered %0d three-flit packets to port %0d in %0d cycles",
             column, period, long_total, 8 * column, FAULT_RUN_CYCLES);
    $display("FIGURE slow_column_long_packets %0d", long_total);
    $display("FIGURE slow_column_short_packets %0d", short_total);
    $display("FIGURE slow_column_fewest_window %0d", fewest);
    keep_front_packets();
    ready_period[column] = 0;
    drain(20000);
    if (long_total < long_min)
      fail($sformatf("tile 2 delivered %0d three-flit packets in %0d cycles, at least %0d expected",
                     long_total, FAULT_RUN_CYCLES, long_min));
    if (every_window && fewest == 0)
      fail($sformatf("a tile delivered no packet in a window of %0d cycles", SLOW_WINDOW));
  endtask

  // Column 3 high one cycle in 20, seven one-flit tiles. Tile t takes port
  // 24 + (t + 1) mod 8, and tile 7 shares port 25 with tile 0.
  task automatic test_slow_column();
    int short_port [TILES];
    for (int t = 0; t < TILES; t++)
      short_port[t] = 24 + (t + 1) % 8;
    short_port[2] = -1;
    short_port[7] = 25;
    slow_column_run(3, 20, short_port, 20, 1'b1);
  endtask

  // Column 5 high one cycle in 50, one-flit packets of tiles 0, 1 and 3 to
  // ports 41 to 43
  task automatic test_slow_column_sparse();
    int short_port [TILES];
    foreach (short_port[t])
      short_port[t] = -1;
    short_port[0] = 41;
    short_port[1] = 42;
    short_port[3] = 43;
    slow_column_run(5, 50, short_port, 8, 1'b0);
  endtask

  // Flits of VC measured of every tile over the window, with every tile
  // sending three-flit broadcasts back to back on it and, when starved is
  // not negative, on VC starved, whose credits are never returned
  task automatic withheld_window(input int starved, input int measured, output longint flits [TILES]);
    if (starved >= 0)
      for (int c = 0; c < COLUMNS; c++)
        for (int p = 0; p < 8; p++)
          withhold[held_index(c, p, starved)] = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      if (starved >= 0)
        for (int n = 0; n < 4; n++)
          queue_packet(t, starved, '1, 3, KIND_GOOD, 1'b1);
      for (int n = 0; n < WITHHELD_PACKETS; n++)
        queue_packet(t, measured, '1, 3, KIND_GOOD, 1'b1);
    end
    clk_wait_cycles(WITHHELD_SETTLE);
    foreach (column_flits_by_sender[i])
      column_flits_by_sender[i] = 0;
    measure_active = 1'b1;
    clk_wait_cycles(WITHHELD_WINDOW);
    measure_active = 1'b0;
    for (int t = 0; t < TILES; t++)
      flits[t] = column_flits_by_sender[sender_index(t, measured)];
    foreach (withhold[i])
      withhold[i] = 1'b0;
    keep_front_packets();
    drain(20000);
  endtask

  // VC 1 alone, beside a starved VC 0 and beside a starved escape VC 2
  task automatic test_vc_withheld();
    longint alone [TILES];
    longint minimal [TILES];
    longint escape [TILES];
    int     alone_lowest;
    int     minimal_lowest;
    int     escape_lowest;
    int     ratio;
    protocol_setting(1);
    link_alternate = 1'b1;
    wait_limit_off = 1'b1;
    withheld_window(-1, 1, alone);
    withheld_window(0, 1, minimal);
    withheld_window(2, 1, escape);

    alone_lowest = 1000;
    minimal_lowest = 1000;
    escape_lowest = 1000;
    for (int t = 0; t < TILES; t++) begin
      if (alone[t] == 0)
        fail($sformatf("tile %0d VC 1 sent nothing alone", t));
      $display("tile %0d VC 1: %0d flits alone, %0d beside starved VC 0, %0d beside starved VC 2, in %0d cycles",
               t, alone[t], minimal[t], escape[t], WITHHELD_WINDOW);
      if (alone[t] * 1000 / WITHHELD_WINDOW < alone_lowest)
        alone_lowest = int'(alone[t] * 1000 / WITHHELD_WINDOW);
      ratio = int'(minimal[t] * 1000 / alone[t]);
      if (ratio < minimal_lowest)
        minimal_lowest = ratio;
      ratio = int'(escape[t] * 1000 / alone[t]);
      if (ratio < escape_lowest)
        escape_lowest = ratio;
    end
    $display("FIGURE vc_withheld_alone_permille %0d", alone_lowest);
    $display("FIGURE vc_withheld_minimal_ratio_permille %0d", minimal_lowest);
    $display("FIGURE vc_withheld_escape_ratio_permille %0d", escape_lowest);
    if (minimal_lowest < WITHHELD_RATIO)
      fail($sformatf("VC 1 beside a starved VC 0 kept %0d per mille of its rate alone, the limit is %0d",
                     minimal_lowest, WITHHELD_RATIO));
    if (escape_lowest < WITHHELD_RATIO)
      fail($sformatf("VC 1 beside a starved VC 2 kept %0d per mille of its rate alone, the limit is %0d",
                     escape_lowest, WITHHELD_RATIO));
  endtask

  // Packets not yet delivered: those still queued at the senders and those
  // sent whose branches have not all arrived
  function automatic int packets_left();
    int count;
    count = branches_left.num();
    for (int i = 0; i < TILES * VCS; i++)
      count += send_queue[i].size() - ((sent_in_packet[i] != 0) ? 1 : 0);
    return count;
  endfunction

  // Packets left with every column credit home and nothing moving for
  // STOP_CYCLES cycles
  function automatic bit traffic_stopped();
    return packets_left() != 0 && returns_idle() && cycle - last_progress_cycle >= STOP_CYCLES;
  endfunction

  // Hot spot: every tile sends packets of 1 to 3 flits back to back to one
  // port and VC, whose credits come back later in each phase
  task automatic test_hot_spot();
    int     port;
    int     vc;
    longint start;
    longint phase_end;
    longint delivered_first;
    longint delivered;
    longint stop_at;
    int     phase;
    int     left;
    bit     cut;
    string  line;

    // Seed 1 is port 28 of column 3 on VC 0, every other seed draws both
    port = 28;
    vc = 0;
    if (seed != 1) begin
      port = random_range(STREAM_SEQUENCE, 0, PORTS - 1);
      vc = random_range(STREAM_SEQUENCE, 0, VCS - 1);
    end
    protocol_setting(1);
    wait_limit_off = 1'b1;
    progress_check_off = 1'b1;
    for (int t = 0; t < TILES; t++) begin
      line = "";
      for (int n = 0; n < HOT_PACKETS; n++) begin
        int length;
        length = random_range(STREAM_PACKETS, 1, 3);
        if (n < 12)
          line = {line, $sformatf(" %0d", length)};
        queue_packet(t, vc, 64'h1 << port, length, KIND_GOOD, 1'b0);
      end
      $display("tile %0d lengths%s ...", t, line);
    end
    $display("hot spot: port %0d (column %0d, port %0d), VC %0d", port, port_column(port), port_in_column(port), vc);
    $display("FIGURE hot_spot_port %0d", port);
    $display("FIGURE hot_spot_vc %0d", vc);

    delivered_first = 0;
    for (int t = 0; t < TILES; t++)
      delivered_first += delivered_by_sender[sender_index(t, vc)];
    start = cycle;
    stop_at = -1;
    cut = 1'b0;
    phase = 0;
    phase_end = start + HOT_PHASE_CYCLES;
    while (stop_at < 0 && (cycle < start + HOT_RUN_CYCLES || packets_left() != 0 || !returns_idle())) begin
      clk_wait_cycles(1);

      // Return delay of the next phase
      if (phase < HOT_PHASES && cycle >= phase_end) begin
        return_delay_min = HOT_DELAY_LOW[phase];
        return_delay_max = HOT_DELAY_HIGH[phase];
        phase++;
        phase_end += HOT_PHASE_CYCLES;
      end
      if (!cut && cycle >= start + HOT_RUN_CYCLES) begin
        keep_front_packets();
        cut = 1'b1;
      end
      if (traffic_stopped())
        stop_at = last_progress_cycle;
    end

    delivered = -delivered_first;
    for (int t = 0; t < TILES; t++)
      delivered += delivered_by_sender[sender_index(t, vc)];
    left = packets_left();
    if (stop_at >= 0)
      $display("nothing moved from cycle %0d, %0d cycles after the start, with every credit home: %0d packets delivered, %0d left",
               stop_at, stop_at - start, delivered, left);
    else
      $display("%0d packets delivered, %0d left, drained %0d cycles after the start", delivered, left, cycle - start);
    $display("FIGURE hot_spot_delivered %0d", delivered);
    $display("FIGURE hot_spot_left %0d", left);
    $display("FIGURE hot_spot_stop_cycles %0d", (stop_at >= 0) ? stop_at - start : 0);
    if (stop_at >= 0)
      fail($sformatf("%0d packets left unsent for %0d cycles with every credit of port %0d VC %0d home", left,
                     STOP_CYCLES, port, vc));
    progress_check_off = 1'b0;
  endtask

  // Stopped column: two tiles send three-flit packets to port 8 and two
  // one-flit packets to port 9, all on VC 0. Column 1 keeps the credits of
  // port 8 until its col_ready falls, gives them back spacing cycles apart
  // from a third of the stop on, and returns every other credit in the cycle
  // after its flit.
  task automatic stopped_column_run(input int long_tiles [2], input int short_tiles [2], input int spacing,
                                    input int stop);
    int     held;
    int     kept;
    longint fall;
    longint rise;
    longint first [TILES];
    longint long_packets [2];
    longint short_packets;
    longint fewest;
    longint waited;
    int     left;
    int     run_cycles;
    credit_return_t credit;

    $display("three-flit packets of tiles %0d and %0d to port 8, one-flit packets of tiles %0d and %0d to port 9",
             long_tiles[0], long_tiles[1], short_tiles[0], short_tiles[1]);
    $display("col_ready of column 1 low for %0d cycles, kept credits returned %0d cycles apart", stop, spacing);
    $display("FIGURE stopped_column_stop_cycles %0d", stop);
    $display("FIGURE stopped_column_spacing_cycles %0d", spacing);
    protocol_setting(1);
    wait_limit_off = 1'b1;
    progress_check_off = 1'b1;
    held = held_index(1, 0, 0);
    withhold[held] = 1'b1;
    run_cycles = STOPPED_FALL + stop + STOPPED_WINDOW;
    foreach (long_tiles[i])
      for (int n = 0; n < run_cycles / 3 + 16; n++)
        queue_packet(long_tiles[i], 0, 64'h1 << 8, 3, KIND_GOOD, 1'b0);
    foreach (short_tiles[i])
      for (int n = 0; n < run_cycles + 16; n++)
        queue_packet(short_tiles[i], 0, 64'h1 << 9, 1, KIND_GOOD, 1'b0);

    // col_ready falls, and the kept returns are timed from then on
    clk_wait_cycles(STOPPED_FALL);
    fall = cycle;
    ready_permille[1] = 0;
    kept = 0;
    for (int i = 0; i < return_queue[1].size(); i++) begin
      credit = return_queue[1][i];
      if (credit.port == 3'd0 && credit.vc == 2'd0) begin
        credit.release_cycle = fall + stop / 3 + kept * spacing;
        return_queue[1][i] = credit;
        kept++;
      end
    end
    withhold[held] = 1'b0;
    $display("%0d credits of port 8 VC 0 kept at cycle %0d, the first returned %0d cycles later", kept, fall, stop / 3);
    $display("FIGURE stopped_column_kept %0d", kept);

    clk_wait_cycles(stop);
    rise = cycle;
    ready_permille[1] = 1000;
    for (int t = 0; t < TILES; t++)
      first[t] = delivered_by_sender[sender_index(t, 0)];
    clk_wait_cycles(STOPPED_WINDOW);
    foreach (long_tiles[i])
      long_packets[i] = delivered_by_sender[sender_index(long_tiles[i], 0)] - first[long_tiles[i]];
    short_packets = 0;
    foreach (short_tiles[i])
      short_packets += delivered_by_sender[sender_index(short_tiles[i], 0)] - first[short_tiles[i]];
    fewest = (long_packets[0] < long_packets[1]) ? long_packets[0] : long_packets[1];
    $display("in %0d cycles after col_ready rose: tile %0d %0d and tile %0d %0d three-flit packets, tiles %0d and %0d %0d one-flit packets",
             STOPPED_WINDOW, long_tiles[0], long_packets[0], long_tiles[1], long_packets[1], short_tiles[0],
             short_tiles[1], short_packets);
    $display("FIGURE stopped_column_long_packets %0d", long_packets[0] + long_packets[1]);
    $display("FIGURE stopped_column_long_fewest %0d", fewest);
    $display("FIGURE stopped_column_short_packets %0d", short_packets);

    // Drain until everything has left or nothing has moved for STOP_CYCLES
    keep_front_packets();
    waited = 0;
    while ((packets_left() != 0 || !returns_idle()) && !traffic_stopped() && waited < STOPPED_DRAIN) begin
      clk_wait_cycles(1);
      waited++;
    end
    left = packets_left();
    $display("%0d packets left at the end of the drain", left);
    $display("FIGURE stopped_column_left %0d", left);
    if (fewest == 0)
      fail($sformatf("tiles %0d and %0d sent %0d and %0d packets to port 8 in %0d cycles after col_ready rose",
                     long_tiles[0], long_tiles[1], long_packets[0], long_packets[1], STOPPED_WINDOW));
    if (left != 0)
      fail($sformatf("%0d packets left at the end of the drain", left));
    progress_check_off = 1'b0;
  endtask

  // Tiles 2 and 5 with three-flit packets, 6 and 7 with one-flit packets,
  // kept returns one a cycle from 100 cycles into a stop of 300
  task automatic test_stopped_column();
    int long_tiles [2] = '{2, 5};
    int short_tiles [2] = '{6, 7};
    stopped_column_run(long_tiles, short_tiles, 1, 300);
  endtask

  // Four different tiles, the spacing of the kept returns and the length of
  // the stop drawn from the seed
  task automatic test_stopped_column_draw();
    int tiles [$];
    int long_tiles [2];
    int short_tiles [2];
    int pick;
    int spacing;
    int stop;
    for (int t = 0; t < TILES; t++)
      tiles.push_back(t);
    for (int i = 0; i < 4; i++) begin
      pick = random_range(STREAM_SEQUENCE, 0, tiles.size() - 1);
      if (i < 2)
        long_tiles[i] = tiles[pick];
      else
        short_tiles[i - 2] = tiles[pick];
      tiles.delete(pick);
    end
    spacing = random_range(STREAM_SEQUENCE, STOPPED_SPACING_FIRST, STOPPED_SPACING_LAST);
    stop = random_range(STREAM_SEQUENCE, STOPPED_STOP_FIRST, STOPPED_STOP_LAST);
    stopped_column_run(long_tiles, short_tiles, spacing, stop);
  endtask

  // ==========================================================================
  // Run control
  // ==========================================================================

  localparam string TEST_NAMES [23] = '{"virus", "latency", "contention", "backpressure", "starved", "mixed",
                                        "ring", "reset_core", "reset_ring", "reset_both", "protocol",
                                        "start_state", "offsets", "lockstep", "lockstep_late",
                                        "lockstep_offsets", "trickle_long", "slow_column", "slow_column_sparse",
                                        "vc_withheld", "hot_spot", "stopped_column", "stopped_column_draw"};

  int test_number = -1;
  bit test_go = 1'b0;
  bit test_finished = 1'b0;

  // One process per run. The simulator expands every task in line, and a
  // single process holding all runs gives a function that its C++ compiler
  // takes far too long over.
  initial begin
    wait (test_go);
    if (test_number == 0) begin
      test_virus();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 1) begin
      test_latency();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 2) begin
      test_contention();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 3) begin
      test_backpressure();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 4) begin
      test_starved();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 5) begin
      test_mixed();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 6) begin
      test_ring();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 7) begin
      test_reset_core();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 8) begin
      test_reset_ring();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 9) begin
      test_reset_both();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 10) begin
      test_protocol();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 11) begin
      test_start_state();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 12) begin
      test_offsets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 13) begin
      test_lockstep();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 14) begin
      test_lockstep_late();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 15) begin
      test_lockstep_offsets();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 16) begin
      test_trickle_long();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 17) begin
      test_slow_column();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 18) begin
      test_slow_column_sparse();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 19) begin
      test_vc_withheld();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 20) begin
      test_hot_spot();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 21) begin
      test_stopped_column();
      test_finished = 1'b1;
    end
  end

  initial begin
    wait (test_go);
    if (test_number == 22) begin
      test_stopped_column_draw();
      test_finished = 1'b1;
    end
  end


  initial begin
    failed = 1'b0;
    bench_running = 1'b0;
    clk_stop = 1'b0;
    clocks_go = 1'b0;
    inject_return_column = -1;
    poison_tile = -1;
    poison_key = 32'hFFFF_FFFF;
    rst_n = 1'b0;
    ring_rst_n = 1'b0;
    core_reset_active = 1'b1;
    core_reset_fall = 0;
    core_reset_rise = 0;
    junk_enable = 1'b0;
    await_first_credit = 1'b0;
    link_valid = '0;
    link_head = '0;
    link_tail = '0;
    link_vc = '0;
    link_flit = '0;
    col_ready = '0;
    credit_valid = '0;
    credit_port = '0;
    credit_vc = '0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
    scan_en = 1'b0;
    scan_in = '0;
    ring_seq = 1'b0;
    ring_checks_on = 1'b0;
    ring_rx_count = 0;
    ring_tx_queue = {};
    ring_rx_queue = {};
    agent_overflow_expected = 8'h00;
    agent_timeouts_expected = 0;
    link_gap_permille = 0;
    link_interleave = 1'b0;
    link_in_order = 1'b0;
    link_alternate = 1'b0;
    wait_limit_off = 1'b0;
    progress_check_off = 1'b0;
    start_armed = 1'b0;
    start_delay = 2;
    start_cycle = 0;
    return_delay_min = 0;
    return_delay_max = 0;
    starve_active = 1'b0;
    check_latency = 1'b0;
    check_tail_latency = 1'b0;
    measure_active = 1'b0;
    measure_start = 0;
    measure_end = 0;
    settled_first = 0;
    settled_end = 0;
    span_first = 0;
    span_end = 0;
    latency_worst = 0;
    latency_samples = 0;
    dropped_packets = 0;
    delivered_branches = 0;
    outstanding_branches = 0;
    escape_branches_on_starved = 0;
    last_progress_cycle = 0;
    for (int c = 0; c < COLUMNS; c++) begin
      ready_permille[c] = 1000;
      ready_period[c] = 0;
      starve_column[c] = 1'b0;
      column_in_packet[c] = 1'b0;
      column_stalled[c] = 1'b0;
      column_flit[c] = 0;
    end
    for (int t = 0; t < TILES; t++) begin
      tile_model[t] = new();
      packet_number[t] = 0;
      link_flits[t] = 0;
      column_flits_by_tile[t] = 0;
      settled_flits_by_tile[t] = 0;
      sender_vc[t] = -1;
      flit_gap_max[t] = 0;
      hold_until[t] = 0;
      last_link_vc[t] = VCS - 1;
      start_offset[t] = 0;
      link_credit_returns[t] = 0;
    end
    for (int i = 0; i < TILES * VCS; i++) begin
      sent_in_packet[i] = 0;
      link_credits[i] = 0;
      delivered_by_sender[i] = 0;
      column_flits_by_sender[i] = 0;
    end
    foreach (withhold[i]) begin
      withhold[i] = 1'b0;
      release_at[i] = -1;
      return_period[i] = 0;
    end
    for (int i = 0; i < TILES * VCS; i++) begin
      request_next[i] = 0;
      wait_exempt[i] = 1'b0;
      first_shown_armed[i] = 1'b0;
    end
    requests_clear();
    wait_longest = 0;
    wait_stalled_longest = 0;
    wait_exempt_longest = 0;
    case_wait_longest = 0;
    waits_measured = 0;
    waits_stalled = 0;
    waits_exempt = 0;
    waits_over = 0;
    shown_log_on = 1'b0;

    trace_columns = $test$plusargs("trace_columns");
    trace_links = $test$plusargs("trace_links");
    if (!$value$plusargs("trace_waits=%d", trace_waits))
      trace_waits = 0;
    if (!$value$plusargs("offset_settle=%d", offset_settle))
      offset_settle = OFFSET_SETTLE;
    if (!$value$plusargs("offset_window=%d", offset_window))
      offset_window = OFFSET_WINDOW;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "virus";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    if (!$value$plusargs("period_ns=%f", clk_period_ns))
      clk_period_ns = 1.0;
    random_seed(test_name, seed);
    ring_period_ns = 10.0;
    if (!$value$plusargs("ring_fast_ns=%f", ring_fast_ns))
      ring_fast_ns = 2.3;
    if (!$value$plusargs("load_ring_ns=%f", ring_load_ns))
      ring_load_ns = 1.3;
    if (!$value$plusargs("table_ring_ns=%f", ring_table_ns))
      ring_table_ns = 0.5;
    ring_phase_ns = 0.13 + real'(random_range(STREAM_SEQUENCE, 0, 40)) * clk_period_ns / 50.0;
    watchdog_ns = 4.0e5;
    test_number = -1;
    foreach (TEST_NAMES[i])
      if (test_name == TEST_NAMES[i])
        test_number = i;
    if (test_name == "start_state")
      queue_start_state();
    clocks_go = 1'b1;

    // Reference model self-check against the specification's CRC examples
    if (crc16(112'h0123_4567_89AB_8000_0000_0000_0001) != 16'h145A || crc16(112'h0) != 16'hA96A)
      fail("CRC-16 model disagrees with the specification's examples");

    // Both resets at their minimum lengths from the start state
    #(clk_period_ns * 0.3);
    bench_running = 1'b1;
    core_reset_fall = 0;
    // Written out in time order, since a fork here trips the simulator's
    // code generator when the sign-off build splits its functions
    start_core_ns = core_reset_ns();
    start_ring_ns = RING_RESET_CYCLES * ring_period_ns;
    if (start_core_ns <= start_ring_ns) begin
      #(start_core_ns);
      core_reset_release();
      #(start_ring_ns - start_core_ns);
      ring_rst_n = 1'b1;
    end else begin
      #(start_ring_ns);
      ring_rst_n = 1'b1;
      #(start_core_ns - start_ring_ns);
      core_reset_release();
    end
    ring_checks_on = 1'b1;

    // The agent's own reset pipeline may still be running
    ring_wait_cycles(16);

    if (test_number < 0)
      fail($sformatf("unknown test %s", test_name));
    test_go = 1'b1;
    wait (test_finished);

    drain(20000);
    check_registers();
    ring_expect_quiet(4);

    // A wait over the limit fails the run only here, so that every other
    // check of the run is still made
    $display("waits: %0d measured, longest %0d cycles; %0d with col_ready low on the column, longest %0d; %0d exempt, longest %0d from the head",
             waits_measured, wait_longest, waits_stalled, wait_stalled_longest, waits_exempt, wait_exempt_longest);
    $display("FIGURE wait_cycles %0d", wait_longest);
    if (waits_over != 0 && wait_limit_off)
      $display("%0d requests waited more than %0d cycles, not held to the limit in this run", waits_over, WAIT_LIMIT);
    else if (waits_over != 0)
      fail($sformatf("%0d requests waited more than %0d cycles, the longest %0d", waits_over, WAIT_LIMIT, wait_longest));
    if (!failed) begin
      $display("link flits %0d, branches delivered %0d, packets dropped %0d, cycles %0d",
               link_flits.sum(), delivered_branches, dropped_packets, cycle);
      $display("BENCH PASS");
    end
    $finish;
  end

  initial begin
    #(1.0);
    wait (watchdog_ns > 0.0);
    #(watchdog_ns);
    fail("watchdog");
  end

endmodule
