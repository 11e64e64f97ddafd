// ============================================================================
// mcr_tile_tb.sv     Self-checking testbench of the tile
// ============================================================================
`timescale 1ns/1ps

module mcr_tile_tb;
  import mcr_model_pkg::*;

  // ==========================================================================
  // Bench settings
  // ==========================================================================

  localparam real RING_PERIOD_NS     = 10.0;
  localparam int  RING_RESET_CYCLES  = 8;
  localparam int  CORE_RESET_CYCLES  = 64;
  localparam int  CORE_RESET_RING_CYCLES = 4;
  localparam int  BLOCK_GRANT_DELAY  = 3;
  localparam int  GRANT_TO_HEADER    = 2;

  // Core outputs must be low from this many cycles after rst_n falls, which
  // allows a register on rst_n and the output register.
  localparam int  RESET_OUTPUT_LAG   = 3;

  // A packet is split only after its tail has been in the link register, so
  // its first request is on the pins no earlier than this many cycles after
  // the tail was on the link pins.
  localparam int  TAIL_TO_REQUEST    = 3;

  // Latency table for an idle tile: a packet of length L on consecutive
  // cycles has its first request L + 2 and its first branch header L + 7
  // cycles after its header. A gap before the tail delays both by its length.
  localparam int  REQUEST_AFTER_LENGTH = 2;
  localparam int  BRANCH_AFTER_LENGTH  = 7;

  // Group counts of packet B in the held done mark case
  localparam int  HELD_GROUPS_MAX      = 6;

  // VC withheld: cycles before and of the window, packets per VC, and the
  // lowest share of a VC's rate alone that it keeps beside a held VC
  localparam int  WITHHELD_SETTLE      = 300;
  localparam int  WITHHELD_WINDOW      = 2000;
  localparam int  WITHHELD_PACKETS     = 16;
  localparam int  WITHHELD_RATIO       = 950;

  // Whole-packet sender beside a held VC 0: cycles before and of the
  // window, packets per VC, which outlast it, the range of the cycle after
  // which VC 0 is no longer granted, and the cycles from VC 0's last grant
  // to the window
  localparam int  WHOLE_SETTLE         = 1500;
  localparam int  WHOLE_WINDOW         = 3000;
  localparam int  WHOLE_PACKETS        = 28;
  localparam int  GRANT_STOP_FIRST     = 1000;
  localparam int  GRANT_STOP_LAST      = 1400;
  localparam int  WHOLE_AFTER_GRANT    = 500;

  string  test_name;
  int     seed;
  real    period_ns;
  int     cycle = 0;
  int     core_reset_cycles;

  // ==========================================================================
  // Clocks and the design
  // ==========================================================================

  logic         clk = 1'b0;
  logic         ring_clk = 1'b0;
  logic         rst_n;
  logic         ring_rst_n;
  logic         link_valid;
  logic         link_head;
  logic         link_tail;
  logic [1:0]   link_vc;
  logic [127:0] link_flit;
  logic [3:0]   link_credit;
  logic         branch_valid;
  logic         branch_head;
  logic         branch_tail;
  logic         branch_poison;
  logic [127:0] branch_data;
  logic [3:0]   credit_request_valid;
  logic [3:0]   credit_request_tag;
  logic [23:0]  credit_request_port;
  logic [7:0]   credit_request_length;
  logic         credit_grant_valid;
  logic [1:0]   credit_grant_vc;
  logic         ring_in_valid;
  logic [7:0]   ring_in_data;
  logic         ring_out_valid;
  logic [7:0]   ring_out_data;
  logic         scan_en;
  logic [12:0]  scan_in;
  logic [12:0]  scan_out;
  logic [7:0]   fifo_write;
  logic [130:0] fifo_in;
  logic [2:0]   fifo_read;
  logic         fifo_empty;
  logic         fifo_load;
  logic [7:0]   fifo_tag_write;
  logic [4:0]   fifo_tag_in;
  logic [130:0] fifo_out;
  logic [4:0]   fifo_tag_out;

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "traffic";
    if (!$value$plusargs("seed=%d", seed))
      seed = 1;
    random_seed(test_name, seed);
    if (!$value$plusargs("period_ns=%f", period_ns))
      period_ns = 1.0;
    core_reset_cycles = CORE_RESET_CYCLES;
    if ($ceil(CORE_RESET_RING_CYCLES * RING_PERIOD_NS / period_ns) > core_reset_cycles)
      core_reset_cycles = int'($ceil(CORE_RESET_RING_CYCLES * RING_PERIOD_NS / period_ns));
  end

  // Core clock from +period_ns. Both delays are set at run time.
  /* verilator lint_off ZERODLY */
  initial begin
    #0.01;
    forever begin
      #(period_ns / 2.0);
      clk = ~clk;
    end
  end

  // Ring clock, with a phase that moves with the seed
  initial begin
    #0.01;
    #(1.37 + 0.61 * (seed % 13));
    forever begin
      #(RING_PERIOD_NS / 2.0);
      ring_clk = ~ring_clk;
    end
  end
  /* verilator lint_on ZERODLY */

  assign scan_en = 1'b0;
  assign scan_in = 13'h0000;

  mcr_tile dut (
    .clk                   (clk),
    .ring_clk              (ring_clk),
    .rst_n                 (rst_n),
    .ring_rst_n            (ring_rst_n),
    .scan_en               (scan_en),
    .scan_in               (scan_in),
    .scan_out              (scan_out),
    .link_valid            (link_valid),
    .link_head             (link_head),
    .link_tail             (link_tail),
    .link_vc               (link_vc),
    .link_flit             (link_flit),
    .link_credit           (link_credit),
    .branch_valid          (branch_valid),
    .branch_head           (branch_head),
    .branch_tail           (branch_tail),
    .branch_poison         (branch_poison),
    .branch_data           (branch_data),
    .credit_request_valid  (credit_request_valid),
    .credit_request_tag    (credit_request_tag),
    .credit_request_port   (credit_request_port),
    .credit_request_length (credit_request_length),
    .credit_grant_valid    (credit_grant_valid),
    .credit_grant_vc       (credit_grant_vc),
    .ring_in_valid         (ring_in_valid),
    .ring_in_data          (ring_in_data),
    .ring_out_valid        (ring_out_valid),
    .ring_out_data         (ring_out_data),
    .fifo_write            (fifo_write),
    .fifo_in               (fifo_in),
    .fifo_read             (fifo_read),
    .fifo_empty            (fifo_empty),
    .fifo_load             (fifo_load),
    .fifo_tag_write        (fifo_tag_write),
    .fifo_tag_in           (fifo_tag_in),
    .fifo_out              (fifo_out),
    .fifo_tag_out          (fifo_tag_out)
  );

  mcr_tile_ring_agent ring (
    .ring_clk       (ring_clk),
    .rst_n          (rst_n),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // ==========================================================================
  // Records
  // ==========================================================================

  typedef enum int {
    PACKET_GOOD,
    PACKET_BAD_CRC,
    PACKET_EMPTY_BITMAP,
    PACKET_ZERO_LENGTH
  } packet_kind_t;

  class bench_packet;
    int            id;
    int            vc;
    int            length;
    flit_t         flit [3];
    header_check_t check;
    stored_error_t stored [3];
    int            arrival [3];
    int            sent;
    int            hold_after;
    int            not_before;
    branch_t       branches [$];
    int            branches_done;
    int            first_header;
    int            last_tail;
    bit            done;
  endclass

  class bench_branch;
    bench_packet packet;
    int          index;
    port_t       port;
    bitmap_t     subset;
    int          request_cycle;
    int          grant_ready;
    int          grant_cycle;
  endclass

  mcr_tile_registers registers = new();

  // ==========================================================================
  // Core-domain state
  // ==========================================================================

  typedef enum int {
    GRANT_BLOCK,
    GRANT_RANDOM
  } grant_mode_t;

  // Settings of the test sequence
  grant_mode_t grant_mode = GRANT_BLOCK;
  int          grant_delay_max = 0;
  int          grant_percent = 100;
  bit          hold_minimal_grants = 0;
  logic [3:0]  grant_hold_mask = 4'h0;
  bit          send_interleave = 1;
  bit          send_whole = 0;
  int          send_idle_percent = 0;
  bit          link_hold = 0;
  bit          check_latency_table = 0;
  bit          check_back_to_back = 0;

  // Grants a VC still gets before its grants are held, -1 for no limit
  int          grants_left [VCS] = '{default: -1};

  // Cycle from which a VC is no longer granted, -1 for never
  int          grant_stop [VCS] = '{default: -1};

  // Cycle of each VC's latest grant, -1 for none
  int          last_grant [VCS] = '{default: -1};

  // Sender
  bench_packet send_queue [VCS][$];
  bench_packet send_order [$];
  bench_packet send_open;
  int          credits [VCS];
  int          send_pointer = 0;
  int          packet_count = 0;

  // Requests and grants
  bench_branch expected_requests [VCS][$];
  bench_branch ungranted [VCS][$];
  bench_branch granted [$];
  bit          expected_tag [VCS];

  // Branch output
  bench_branch current;
  int          current_flit;
  int          last_tail_cycle;
  bench_packet open_packets [$];

  // Core reset
  int          core_reset_request = 0;
  int          core_reset_left = 0;
  bit          core_in_reset = 1;
  int          core_reset_start = 0;

  // Figures
  int          branch_flits = 0;
  int          first_branch_header = -1;
  int          last_branch_tail = -1;
  int          worst_first_branch = 0;
  int          packets_finished = 0;
  int          branches_checked = 0;
  int          ring_commands = 0;
  int          ring_busy_answers = 0;
  int          core_resets = 0;
  int          last_activity = 0;
  int          vc_flits [VCS];
  bit          vc_counting = 0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, reason, cycle);
    $fatal(1, "tile bench");
  endfunction

  // Sender and bench side of a core reset
  function automatic void core_flush();
    for (int v = 0; v < VCS; v++) begin
      send_queue[v].delete();
      expected_requests[v].delete();
      ungranted[v].delete();
      credits[v] = 0;
      expected_tag[v] = 1'b1;
    end
    send_order.delete();
    send_open = null;
    granted.delete();
    open_packets.delete();
    current = null;
    last_tail_cycle = -1000;
    registers.reset();
  endfunction

  // ==========================================================================
  // Random numbers
  // ==========================================================================

  // Each run draws from streams of its own, seeded from its name and +seed,
  // and each stream serves one purpose. A packet added to one run therefore
  // moves neither another run nor the link and grant timing of its own.
  localparam int STREAM_PACKETS  = 0;   // packet contents, bitmaps, VCs, lengths, kinds
  localparam int STREAM_SEQUENCE = 1;   // waits, ring frames, route entries, injected bits
  localparam int STREAM_LINKS    = 2;   // sender idle cycles and VC choice
  localparam int STREAM_GRANTS   = 3;   // grant delays and choices
  localparam int STREAM_RESETS   = 4;   // inputs driven in reset
  localparam int STREAM_STORE    = 5;   // seed of the column store source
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

  function automatic logic [31:0] random_word(input int stream);
    longint unsigned state;
    state = random_state[stream];
    state ^= state << 13;
    state ^= state >> 7;
    state ^= state << 17;
    random_state[stream] = state;
    return state[47:16];
  endfunction

  function automatic int random_range(input int stream, input int low, input int high);
    return low + int'(random_word(stream) % 32'(high - low + 1));
  endfunction

  function automatic flit_t random_flit(input int stream);
    return {random_word(stream), random_word(stream), random_word(stream), random_word(stream)};
  endfunction

  function automatic bitmap_t random_bitmap(input int stream, input int bits);
    bitmap_t bitmap;
    bitmap = '0;
    if (bits >= 64)
      return {random_word(stream), random_word(stream)};
    while ($countones(bitmap) < bits)
      bitmap[random_range(stream, 0, 63)] = 1'b1;
    return bitmap;
  endfunction

  // ==========================================================================
  // Core-domain monitor, grant side and link sender
  // ==========================================================================

  // Header of a branch as it must leave
  function automatic void check_branch_header(input bench_branch branch);
    bench_packet packet;
    flit_t       expected;
    packet = branch.packet;
    if (branch_tail !== (packet.length == 1))
      fail("branch_tail wrong on a header");
    if (packet.stored[0] == STORED_UNCORRECTABLE) begin
      if (branch_poison !== 1'b1)
        fail($sformatf("header of packet %0d not poisoned", packet.id));
      if (branch_data[63:0] !== branch.subset)
        fail($sformatf("poisoned header of packet %0d carries bitmap %h, expected %h", packet.id,
                       branch_data[63:0], branch.subset));
    end else begin
      expected = header_rewrite(packet.flit[0], branch.subset);
      if (branch_poison !== 1'b0)
        fail($sformatf("header of packet %0d poisoned", packet.id));
      if (branch_data !== expected)
        fail($sformatf("packet %0d branch to port %0d: header %h, expected %h", packet.id, branch.port,
                       branch_data, expected));
    end
  endfunction

  function automatic void check_payload(input bench_branch branch, input int index);
    bench_packet packet;
    packet = branch.packet;
    if (branch_head !== 1'b0)
      fail("branch_head on a payload flit");
    if (branch_tail !== (index == packet.length - 1))
      fail("branch_tail wrong on a payload flit");
    if (packet.arrival[index] < 0 || cycle <= packet.arrival[index])
      fail($sformatf("packet %0d flit %0d sent before it arrived", packet.id, index));
    if (packet.stored[index] == STORED_UNCORRECTABLE) begin
      if (branch_poison !== 1'b1)
        fail($sformatf("packet %0d flit %0d not poisoned", packet.id, index));
    end else begin
      if (branch_poison !== 1'b0)
        fail($sformatf("packet %0d flit %0d poisoned", packet.id, index));
      if (branch_data !== packet.flit[index])
        fail($sformatf("packet %0d flit %0d: %h, expected %h", packet.id, index, branch_data,
                       packet.flit[index]));
    end
  endfunction

  // A branch has passed its tail
  function automatic void finish_branch(input bench_branch branch);
    bench_packet packet;
    packet = branch.packet;
    for (int i = 0; i < packet.length; i++)
      registers.count_reads(packet.stored[i], 1);
    packet.branches_done++;
    branches_checked++;
    packet.last_tail = cycle;
    if (packet.branches_done == packet.branches.size()) begin
      packet.done = 1;
      packets_finished++;
      if (check_back_to_back) begin
        if (cycle - packet.first_header + 1 != packet.length * packet.branches.size())
          fail($sformatf("packet %0d took %0d cycles for %0d branches", packet.id, cycle - packet.first_header + 1,
                         packet.branches.size()));
      end
      foreach (open_packets[i])
        if (open_packets[i] == packet) begin
          open_packets.delete(i);
          break;
        end
    end
  endfunction

  // Cycles from the header to the tail on the link pins, both counted
  function automatic int arrival_span(input bench_packet packet);
    return packet.arrival[packet.length - 1] - packet.arrival[0] + 1;
  endfunction

  function automatic void monitor_outputs();
    bench_branch branch;
    bit          expected_tag_now;
    int          port;
    int          length;
    logic [31:0] delay;

    // Reset: every core output low
    if (core_in_reset) begin
      if (cycle - core_reset_start >= RESET_OUTPUT_LAG) begin
        if (link_credit !== 4'h0 || branch_valid !== 1'b0 || branch_head !== 1'b0 || branch_tail !== 1'b0 ||
            branch_poison !== 1'b0 || branch_data !== '0 || credit_request_valid !== 4'h0 ||
            credit_request_tag !== 4'h0 || credit_request_port !== '0 || credit_request_length !== '0)
          fail("core output not low in reset");
      end
      return;
    end

    // Link credits
    for (int v = 0; v < VCS; v++) begin
      if (link_credit[v] === 1'b1) begin
        credits[v]++;
        if (credits[v] > SLOTS_PER_VC)
          fail($sformatf("VC %0d returned a fourth credit", v));
      end else if (link_credit[v] !== 1'b0)
        fail("link_credit unknown");
    end

    // Requests, with a grant delay drawn for every VC in every cycle
    for (int v = 0; v < VCS; v++) begin
      delay = random_word(STREAM_GRANTS);
      if (credit_request_valid[v] === 1'b1) begin
        last_activity = cycle;
        if (expected_requests[v].size() == 0)
          fail($sformatf("request on VC %0d without a branch", v));
        branch = expected_requests[v].pop_front();
        port = int'(credit_request_port[6 * v +: 6]);
        length = int'(credit_request_length[2 * v +: 2]);
        if (port != int'(branch.port) || length != branch.packet.length)
          fail($sformatf("VC %0d request for port %0d length %0d, expected port %0d length %0d", v, port, length,
                         branch.port, branch.packet.length));
        if (credit_request_tag[v] !== expected_tag[v])
          fail($sformatf("VC %0d request tag did not toggle", v));
        expected_tag[v] = ~expected_tag[v];

        // The split waits for the tail
        if (branch.packet.sent != branch.packet.length)
          fail($sformatf("VC %0d request for packet %0d before its tail was sent", v, branch.packet.id));
        if (cycle < branch.packet.arrival[branch.packet.length - 1] + TAIL_TO_REQUEST)
          fail($sformatf("VC %0d request for packet %0d %0d cycles after its tail, expected %0d at least", v,
                         branch.packet.id, cycle - branch.packet.arrival[branch.packet.length - 1], TAIL_TO_REQUEST));
        if (check_latency_table && branch.index == 0 &&
            cycle - branch.packet.arrival[0] != arrival_span(branch.packet) + REQUEST_AFTER_LENGTH)
          fail($sformatf("first request of a %0d-flit packet %0d cycles after the header, expected %0d",
                         branch.packet.length, cycle - branch.packet.arrival[0],
                         arrival_span(branch.packet) + REQUEST_AFTER_LENGTH));
        branch.request_cycle = cycle;
        branch.grant_ready = cycle + 1 + int'(delay % 32'(grant_delay_max + 1));
        ungranted[v].push_back(branch);
        if (ungranted[v].size() > MAX_UNGRANTED)
          fail($sformatf("VC %0d has five ungranted requests", v));
      end else if (credit_request_valid[v] !== 1'b0)
        fail("credit_request_valid unknown");
    end

    // Branch output
    if (branch_valid === 1'b1) begin
      last_activity = cycle;
      branch_flits++;
      if (current == null) begin
        if (branch_head !== 1'b1)
          fail("branch flit without a header");
        if (granted.size() == 0)
          fail("branch sent without a grant");
        current = granted.pop_front();

        // Two cycles after the grant, or right behind the branch before
        begin
          int due;
          due = current.grant_cycle + GRANT_TO_HEADER;
          if (last_tail_cycle + 1 > due)
            due = last_tail_cycle + 1;
          if (cycle != due)
            fail($sformatf("branch header in cycle %0d, due in cycle %0d (grant in cycle %0d, last tail in cycle %0d)",
                           cycle, due, current.grant_cycle, last_tail_cycle));
        end
        if (current.index == 0) begin
          current.packet.first_header = cycle;
          if (cycle - current.packet.arrival[0] > worst_first_branch)
            worst_first_branch = cycle - current.packet.arrival[0];
          if (check_latency_table &&
              cycle - current.packet.arrival[0] != arrival_span(current.packet) + BRANCH_AFTER_LENGTH)
            fail($sformatf("first branch of a %0d-flit packet %0d cycles after the header, expected %0d",
                           current.packet.length, cycle - current.packet.arrival[0],
                           arrival_span(current.packet) + BRANCH_AFTER_LENGTH));
        end
        if (first_branch_header < 0)
          first_branch_header = cycle;
        check_branch_header(current);
        current_flit = 1;
      end else begin
        if (branch_head !== 1'b0)
          fail("branch header inside a branch");
        check_payload(current, current_flit);
        current_flit++;
      end
      if (vc_counting)
        vc_flits[current.packet.vc]++;
      if (current_flit == current.packet.length) begin
        last_tail_cycle = cycle;
        last_branch_tail = cycle;
        finish_branch(current);
        current = null;
      end
    end else if (branch_valid === 1'b0) begin
      if (current != null) begin
        fail($sformatf("packet %0d branch to port %0d stopped after %0d of %0d flits", current.packet.id,
                       current.port, current_flit, current.packet.length));
      end else if (check_back_to_back) begin
        foreach (open_packets[i])
          if (open_packets[i].branches_done != 0)
            fail($sformatf("gap between branches of packet %0d", open_packets[i].id));
      end
    end else
      fail("branch_valid unknown");
  endfunction

  // Grant side of the top: per-VC request queues, one grant a cycle
  function automatic void drive_grant();
    int          candidates [$];
    int          choice;
    int          oldest;
    int          chance;
    logic [31:0] pick;

    // Drawn in every cycle, used or not, so that the grant timing does not
    // depend on the packets
    chance = random_range(STREAM_GRANTS, 0, 99);
    pick = random_word(STREAM_GRANTS);

    credit_grant_valid <= 1'b0;
    credit_grant_vc <= 2'd0;
    for (int v = 0; v < VCS; v++) begin
      if (ungranted[v].size() == 0)
        continue;
      if (hold_minimal_grants && !vc_is_escape(v))
        continue;
      if (grant_hold_mask[v])
        continue;
      if (grants_left[v] == 0)
        continue;
      if (grant_stop[v] >= 0 && cycle >= grant_stop[v])
        continue;
      if (grant_mode == GRANT_BLOCK) begin
        if (cycle >= ungranted[v][0].request_cycle + BLOCK_GRANT_DELAY)
          candidates.push_back(v);
      end else if (cycle >= ungranted[v][0].grant_ready)
        candidates.push_back(v);
    end
    if (candidates.size() == 0)
      return;
    if (grant_mode == GRANT_BLOCK) begin
      choice = candidates[0];
      oldest = ungranted[choice][0].request_cycle;
      foreach (candidates[i])
        if (ungranted[candidates[i]][0].request_cycle < oldest) begin
          choice = candidates[i];
          oldest = ungranted[choice][0].request_cycle;
        end
    end else begin
      if (chance >= grant_percent)
        return;
      choice = candidates[pick % candidates.size()];
    end
    credit_grant_valid <= 1'b1;
    credit_grant_vc <= choice[1:0];
    ungranted[choice][0].grant_cycle = cycle;
    last_grant[choice] = cycle;
    granted.push_back(ungranted[choice].pop_front());
    if (grants_left[choice] > 0)
      grants_left[choice]--;
  endfunction

  // A header reaches the link register
  function automatic void accept_header(input bench_packet packet);
    bench_branch branch;
    packet.check = header_check(packet.flit[0]);
    registers.count_header(packet.check);
    if (packet.check != HEADER_GOOD) begin
      packet.done = 1;
      return;
    end
    split(header_bitmap(packet.flit[0]), registers, packet.vc, packet.branches);
    for (int i = 0; i < packet.branches.size(); i++) begin
      branch = new();
      branch.packet = packet;
      branch.index = i;
      branch.port = packet.branches[i].port;
      branch.subset = packet.branches[i].subset;
      expected_requests[packet.vc].push_back(branch);
    end
    open_packets.push_back(packet);
  endfunction

  function automatic bit can_send(input bench_packet packet);
    if (credits[packet.vc] == 0)
      return 0;
    if (packet.hold_after > 0 && packet.sent >= packet.hold_after)
      return 0;
    if (cycle < packet.not_before)
      return 0;
    return 1;
  endfunction

  // Link sender: credit-respecting, with zero credits after reset
  function automatic void drive_link();
    bench_packet packet;
    int          index;
    int          candidates [$];
    int          chance;
    logic [31:0] pick;

    // Drawn in every cycle, used or not, as for the grants
    chance = random_range(STREAM_LINKS, 0, 99);
    pick = random_word(STREAM_LINKS);

    link_valid <= 1'b0;
    link_head <= 1'b0;
    link_tail <= 1'b0;
    link_vc <= 2'd0;
    link_flit <= '0;
    if (link_hold)
      return;
    if (chance < send_idle_percent)
      return;
    packet = null;
    if (send_whole) begin
      // A packet is finished before the sender turns to another VC
      if (send_open == null)
        for (int i = 0; i < VCS; i++) begin
          int v;
          v = (send_pointer + i) % VCS;
          if (send_queue[v].size() != 0 && can_send(send_queue[v][0])) begin
            send_open = send_queue[v][0];
            send_pointer = (v + 1) % VCS;
            break;
          end
        end
      if (send_open == null || !can_send(send_open))
        return;
      packet = send_open;
    end else if (send_interleave) begin
      for (int i = 0; i < VCS; i++) begin
        int v;
        v = (send_pointer + i) % VCS;
        if (send_queue[v].size() != 0 && can_send(send_queue[v][0]))
          candidates.push_back(v);
      end
      if (candidates.size() == 0)
        return;
      if (send_idle_percent > 0)
        packet = send_queue[candidates[pick % candidates.size()]][0];
      else
        packet = send_queue[candidates[0]][0];
      send_pointer = (packet.vc + 1) % VCS;
    end else begin
      if (send_order.size() == 0 || !can_send(send_order[0]))
        return;
      packet = send_order[0];
    end

    index = packet.sent;
    link_valid <= 1'b1;
    link_head <= (index == 0);
    link_tail <= (index == packet.length - 1);
    link_vc <= packet.vc[1:0];
    link_flit <= packet.flit[index];
    credits[packet.vc]--;
    packet.arrival[index] = cycle;
    last_activity = cycle;
    if (index == 0)
      accept_header(packet);
    if (packet.check == HEADER_GOOD)
      packet.stored[index] = (registers.inject_control != 0) ? registers.take_injection() : STORED_CLEAN;
    packet.sent++;
    if (packet.sent == packet.length) begin
      if (send_open == packet)
        send_open = null;
      void'(send_queue[packet.vc].pop_front());
      foreach (send_order[i])
        if (send_order[i] == packet) begin
          send_order.delete(i);
          break;
        end
    end
  endfunction

  // Garbage on the inputs that reset must ignore
  function automatic void drive_reset_inputs();
    link_valid <= 1'(random_range(STREAM_RESETS, 0, 1));
    link_head <= 1'(random_range(STREAM_RESETS, 0, 1));
    link_tail <= 1'(random_range(STREAM_RESETS, 0, 1));
    link_vc <= 2'(random_range(STREAM_RESETS, 0, 3));
    link_flit <= random_flit(STREAM_RESETS);
    credit_grant_valid <= 1'(random_range(STREAM_RESETS, 0, 1));
    credit_grant_vc <= 2'(random_range(STREAM_RESETS, 0, 3));
  endfunction

  initial begin
    rst_n = 1'b0;
    link_valid = 1'b0;
    link_head = 1'b0;
    link_tail = 1'b0;
    link_vc = 2'd0;
    link_flit = '0;
    credit_grant_valid = 1'b0;
    credit_grant_vc = 2'd0;
    fifo_write = 8'h00;
    fifo_in = '0;
    fifo_read = 3'd0;
    fifo_empty = 1'b1;
    fifo_load = 1'b0;
    fifo_tag_write = 8'h00;
    fifo_tag_in = 5'd0;
    core_flush();
  end

  always @(negedge clk) begin
    cycle++;
    if (core_reset_request != 0) begin
      core_reset_left = core_reset_request;
      core_reset_request = 0;
      core_reset_start = cycle;
      core_in_reset = 1;
      core_resets++;
      core_flush();
    end
    monitor_outputs();
    if (core_reset_left > 0) begin
      core_reset_left--;
      rst_n <= 1'b0;
      drive_reset_inputs();
    end else begin
      if (core_in_reset)
        last_activity = cycle;
      core_in_reset = 0;
      rst_n <= 1'b1;
      drive_grant();
      drive_link();
    end
  end

  // ==========================================================================
  // Column store: traffic source and scoreboard
  // ==========================================================================

  typedef enum int {
    STORE_IN_RESET,
    STORE_AFTER_RESET,
    STORE_VIRUS,
    STORE_WRITES,
    STORE_COLUMN,
    STORE_SAME_SLOT,
    STORE_HOLD,
    STORE_BYPASS,
    STORE_READBACK,
    STORE_FINAL,
    STORE_QUIET
  } store_phase_t;

  localparam int STORE_FINAL_STEPS = 34;

  mcr_column_store_model store = new();

  store_phase_t    store_phase = STORE_IN_RESET;
  int              store_left = 0;
  int              store_step = 0;
  bit              store_started = 0;
  bit              store_reset_known = 0;
  bit              store_in_reset = 0;
  bit              store_checking = 0;
  bit              store_final_request = 0;
  bit              store_final_done = 0;
  logic [31:0]     store_random_state;

  // Pointers of a column that drains as the top's does, and the valid bit
  // of its output register
  int              store_write_pointer = 0;
  int              store_read_pointer = 0;
  int              store_count = 0;
  bit              store_out_valid = 0;

  int              store_virus_flit = 0;
  logic [127:0]    store_virus_data;
  store_flit_t     store_final_data [STORE_SLOTS];
  store_tag_t      store_final_tag [STORE_SLOTS];

  // Figures and what the reads have shown
  int              store_writes = 0;
  int              store_slot_reads = 0;
  int              store_bypass_reads = 0;
  int              store_same_slot = 0;
  int              store_reset_edges = 0;
  int              store_reads_of [STORE_SLOTS];
  int              store_fewest;
  int              store_most;
  int              store_loads = 0;
  int              store_idle_holds = 0;
  int              store_empty_holds = 0;
  int              store_tag_writes = 0;
  int              store_tag_reads = 0;
  int              store_same_tag = 0;
  store_flit_t     store_seen_one [STORE_SLOTS];
  store_flit_t     store_seen_zero [STORE_SLOTS];
  store_flit_t     store_bypass_one;
  store_flit_t     store_bypass_zero;
  store_tag_t      store_tag_one [STORE_SLOTS];
  store_tag_t      store_tag_zero [STORE_SLOTS];

  // The store draws from a generator of its own (xorshift32), so the link
  // and ring stimulus of every run stays as it was without the store.
  function automatic logic [31:0] store_random();
    store_random_state = store_random_state ^ (store_random_state << 13);
    store_random_state = store_random_state ^ (store_random_state >> 17);
    store_random_state = store_random_state ^ (store_random_state << 5);
    return store_random_state;
  endfunction

  function automatic int store_range(input int high, input int low);
    return low + int'(store_random() % 32'(high - low + 1));
  endfunction

  function automatic store_flit_t store_random_flit();
    logic [31:0] top;
    top = store_random();
    return {top[2:0], store_random(), store_random(), store_random(), store_random()};
  endfunction

  // Data for a write into a slot, often the inverse of what it holds
  function automatic store_flit_t store_data(input int slot);
    store_flit_t data;
    int          pick;
    pick = store_range(99, 0);
    if (pick < 25 && store.known[slot])
      return ~store.slot[slot];
    if (pick < 32)
      return '1;
    if (pick < 39)
      return '0;
    if (pick < 46) begin
      data = '0;
      data[store_range(STORE_BITS - 1, 0)] = 1'b1;
      return data;
    end
    if (pick < 53) begin
      data = '1;
      data[store_range(STORE_BITS - 1, 0)] = 1'b0;
      return data;
    end
    return store_random_flit();
  endfunction

  // Tag writes: none, all eight, one or any pattern
  function automatic logic [7:0] store_tag_pattern();
    int pick;
    pick = store_range(99, 0);
    if (pick < 40)
      return 8'h00;
    if (pick < 50)
      return 8'hFF;
    if (pick < 70)
      return 8'h01 << store_range(STORE_SLOTS - 1, 0);
    return 8'(store_random());
  endfunction

  function automatic void store_next_phase();
    int pick;
    store_step = 0;
    if (store_final_request) begin
      store_phase = STORE_FINAL;
      store_left = STORE_FINAL_STEPS;
      for (int i = 0; i < STORE_SLOTS; i++) begin
        store_final_data[i] = store_random_flit();
        store_final_tag[i] = store_tag_t'(store_random());
      end
      return;
    end
    if (test_name == "virus") begin
      store_phase = STORE_VIRUS;
      store_left = 1;
      return;
    end
    pick = store_range(99, 0);
    if (pick < 20) begin
      store_phase = STORE_WRITES;
      store_left = store_range(64, 8);
    end else if (pick < 45) begin
      store_phase = STORE_COLUMN;
      store_left = store_range(200, 32);
      store_write_pointer = store_range(STORE_SLOTS - 1, 0);
      store_read_pointer = store_write_pointer;
      store_count = 0;
      store_out_valid = 0;
    end else if (pick < 55) begin
      store_phase = STORE_SAME_SLOT;
      store_left = store_range(32, 8);
    end else if (pick < 70) begin
      store_phase = STORE_HOLD;
      store_left = store_range(400, 64);
    end else if (pick < 85) begin
      store_phase = STORE_BYPASS;
      store_left = store_range(48, 8);
    end else begin
      store_phase = STORE_READBACK;
      store_left = store_range(24, 8);
    end
  endfunction

  // Inputs for the next cycle. Writes set at most one bit of fifo_write,
  // except in reset, where any pattern is driven and must not matter. Tag
  // writes set any number of bits in every phase.
  function automatic void store_drive(input bit reset_over);
    logic [7:0]  write;
    store_flit_t data;
    logic [2:0]  read;
    logic        empty;
    logic        load;
    logic [7:0]  tag_write;
    store_tag_t  tag_value;
    int          slot;
    int          pick;

    write = 8'h00;
    data = store_random_flit();
    read = 3'(store_random());
    empty = 1'b0;
    load = 1'(store_random());
    tag_write = store_tag_pattern();
    tag_value = store_tag_t'(store_random());

    if (!reset_over) begin
      store_phase = STORE_IN_RESET;
      if (store_range(1, 0) != 0)
        write = 8'(store_random());
      empty = 1'(store_random());
    end else begin
      if (store_phase == STORE_IN_RESET) begin
        store_phase = STORE_AFTER_RESET;
        store_left = 1 + STORE_SLOTS;
        store_step = 0;
      end else if (store_phase == STORE_FINAL && store_step == STORE_FINAL_STEPS) begin
        store_phase = STORE_QUIET;
        store_final_done = 1;
      end else if (store_phase != STORE_QUIET &&
                   (store_left == 0 || (store_final_request && store_phase != STORE_FINAL)))
        store_next_phase();

      case (store_phase)
        // A write, a load and tag writes in the first cycle after reset,
        // then every slot and its tag taken by the register
        STORE_AFTER_RESET: begin
          load = 1'b1;
          if (store_step == 0) begin
            slot = store_range(STORE_SLOTS - 1, 0);
            write[slot] = 1'b1;
            data = store_data(slot);
            read = 3'(slot + store_range(STORE_SLOTS - 1, 1));
          end else begin
            read = 3'(store_step - 1);
            tag_write = 8'h00;
          end
        end

        // One flit a cycle at a pointer that the read follows, every
        // payload bit inverted from flit to flit, framed as three-flit
        // packets and passed to the register in every cycle. Each header
        // tags the next packet's three places, as a grant would.
        STORE_VIRUS: begin
          int packet;
          if (store_virus_flit == 0)
            store_virus_data = {store_random(), store_random(), store_random(), store_random()};
          slot = store_virus_flit % STORE_SLOTS;
          write[slot] = 1'b1;
          data = {1'b0, (store_virus_flit % 3) == 2, (store_virus_flit % 3) == 0,
                  (store_virus_flit % 2 != 0) ? ~store_virus_data : store_virus_data};
          read = 3'(slot);
          empty = 1'b1;
          load = 1'b1;
          tag_write = 8'h00;
          if (store_virus_flit % 3 == 0) begin
            packet = store_virus_flit / 3 + 1;
            for (int i = 3; i < 6; i++)
              tag_write[(store_virus_flit + i) % STORE_SLOTS] = 1'b1;
            tag_value = {3'(packet), 2'(packet)};
          end
          store_virus_flit++;
          store_left = 1;
        end

        STORE_WRITES: begin
          if (store_range(99, 0) < 75) begin
            slot = store_range(STORE_SLOTS - 1, 0);
            write[slot] = 1'b1;
            data = store_data(slot);
          end
          empty = (store_range(99, 0) < 20);
        end

        // The column's own use: the write pointer takes each arriving flit,
        // the register takes the oldest one when it is empty or taken, and
        // an arriving flit passes straight to it from an empty column.
        // Grants tag one to three places from the write pointer.
        STORE_COLUMN: begin
          bit arrive;
          bit ready;
          bit bypass;
          bit drain;
          arrive = store_count < STORE_SLOTS && store_range(99, 0) < 65;
          ready = store_range(99, 0) < 60;
          load = !store_out_valid || ready;
          if (arrive) begin
            write[store_write_pointer] = 1'b1;
            data = store_data(store_write_pointer);
          end
          read = 3'(store_read_pointer);
          empty = (store_count == 0);
          tag_write = 8'h00;
          if (store_range(99, 0) < 30)
            for (int i = store_range(3, 1); i > 0; i--)
              tag_write[(store_write_pointer + i - 1) % STORE_SLOTS] = 1'b1;
          bypass = arrive && load && store_count == 0;
          drain = load && store_count > 0;
          if (load)
            store_out_valid = bypass || drain;
          if (arrive && !bypass)
            store_write_pointer = (store_write_pointer + 1) % STORE_SLOTS;
          if (drain)
            store_read_pointer = (store_read_pointer + 1) % STORE_SLOTS;
          store_count = store_count + int'(arrive && !bypass) - int'(drain);
        end

        // Write and read of one slot and of its tag at one edge: the
        // register takes the old values
        STORE_SAME_SLOT: begin
          slot = store_range(STORE_SLOTS - 1, 0);
          if (store_range(99, 0) < 80) begin
            write[slot] = 1'b1;
            data = store_data(slot);
            load = 1'b1;
            if (store.known[slot])
              store_same_slot++;
          end
          read = 3'(slot);
          if (store_range(99, 0) < 60) begin
            tag_write[slot] = 1'b1;
            tag_value = store.tag_known[slot] ? ~store.tag[slot] : store_tag_t'(store_random());
            if (load && store.tag_known[slot])
              store_same_tag++;
          end
        end

        STORE_HOLD:
          empty = (store_range(99, 0) < 10);

        // A flit from fifo_in is taken only with a write
        STORE_BYPASS: begin
          empty = 1'b1;
          load = (store_range(99, 0) < 75);
          if (store_range(1, 0) != 0) begin
            slot = store_range(STORE_SLOTS - 1, 0);
            write[slot] = 1'b1;
          end
        end

        STORE_READBACK: begin
          read = 3'(store_step % STORE_SLOTS);
          load = 1'b1;
        end

        // Every slot and tag written, taken, written with the inverse and
        // taken again, then the bypass with both polarities
        STORE_FINAL: begin
          pick = store_step % 16;
          slot = pick % STORE_SLOTS;
          load = 1'b1;
          tag_write = 8'h00;
          if (store_step >= 32) begin
            empty = 1'b1;
            write[slot] = 1'b1;
            data = (store_step == 32) ? store_final_data[0] : ~store_final_data[0];
          end else if (pick < STORE_SLOTS) begin
            write[slot] = 1'b1;
            data = (store_step < 16) ? store_final_data[slot] : ~store_final_data[slot];
            read = 3'(slot + ((store_step < 16) ? 3 : 5));
            tag_write[slot] = 1'b1;
            tag_value = (store_step < 16) ? store_final_tag[slot] : ~store_final_tag[slot];
          end else
            read = 3'(slot);
        end

        default: ;
      endcase

      store_step++;
      if (store_left > 0)
        store_left--;
    end

    fifo_write <= write;
    fifo_in <= data;
    fifo_read <= read;
    fifo_empty <= empty;
    fifo_load <= load;
    fifo_tag_write <= tag_write;
    fifo_tag_in <= tag_value;
  endfunction

  function automatic string store_last_edge();
    case (store.last_output)
      STORE_OUTPUT_RESET:
        return store.last_from_slot ? $sformatf("after a reset edge reading slot %0d", store.last_read)
                                    : "after a reset edge in the bypass";
      STORE_OUTPUT_LOAD:
        return store.last_from_slot ? $sformatf("after a load from slot %0d", store.last_read)
                                    : $sformatf("after a bypass load with the tag of place %0d", store.last_read);
      STORE_OUTPUT_IDLE:
        return "held with fifo_load 0";
      default:
        return "held with nothing to take";
    endcase
  endfunction

  // fifo_out and fifo_tag_out against the model wherever it knows them
  function automatic void store_check(input bit after_edge);
    store_flit_t known_bits;
    store_flit_t taken_bits;
    string       when;
    int          slot;
    if (!store_checking)
      return;
    known_bits = store.output_known();
    if (after_edge)
      when = "after the edge";
    else
      when = "with the next inputs";
    if (((fifo_out ^ store.out_flit) & known_bits) !== '0)
      fail($sformatf("fifo_out %s, %s: %h, expected %h, bits %h differ", store_last_edge(), when, fifo_out,
                     store.out_flit, (fifo_out ^ store.out_flit) & known_bits));
    if (store.out_tag_known && fifo_tag_out !== store.out_tag)
      fail($sformatf("fifo_tag_out %s, %s: %h, expected %h", store_last_edge(), when, fifo_tag_out,
                     store.out_tag));
    if (!after_edge)
      return;

    // What the edge took and the check has shown
    if (store.last_output != STORE_OUTPUT_LOAD && store.last_output != STORE_OUTPUT_RESET)
      return;
    taken_bits = known_bits;
    if (store.last_output == STORE_OUTPUT_RESET)
      taken_bits[STORE_BITS-1:STORE_DATA_BITS] = '0;
    slot = store.last_read;
    if (taken_bits != '0) begin
      if (!store.last_from_slot) begin
        store_bypass_reads++;
        store_bypass_one = store_bypass_one | (fifo_out & taken_bits);
        store_bypass_zero = store_bypass_zero | (~fifo_out & taken_bits);
      end else begin
        store_slot_reads++;
        store_reads_of[slot]++;
        store_seen_one[slot] = store_seen_one[slot] | (fifo_out & taken_bits);
        store_seen_zero[slot] = store_seen_zero[slot] | (~fifo_out & taken_bits);
      end
    end
    if (store.last_output == STORE_OUTPUT_LOAD && store.out_tag_known) begin
      store_tag_reads++;
      store_tag_one[slot] = store_tag_one[slot] | fifo_tag_out;
      store_tag_zero[slot] = store_tag_zero[slot] | ~fifo_tag_out;
    end
  endfunction

  // Inputs change at the falling edge. The outputs are checked just after
  // it, against the rising edge before, and a quarter period later, when
  // the new inputs must not have reached them yet.
  always @(negedge clk) begin
    if (!store_started) begin
      store_started = 1;
      store_random_state = random_word(STREAM_STORE);
      if (store_random_state == 0)
        store_random_state = 32'h1;
      for (int i = 0; i < STORE_SLOTS; i++) begin
        store_reads_of[i] = 0;
        store_seen_one[i] = '0;
        store_seen_zero[i] = '0;
        store_tag_one[i] = '0;
        store_tag_zero[i] = '0;
      end
      store_bypass_one = '0;
      store_bypass_zero = '0;
    end

    // Rising edge just passed, with the reset the tile registered at the
    // edge before. The first edge's reset register is not known.
    if (store_reset_known) begin
      store.clock_edge(store_in_reset, fifo_write, fifo_in, fifo_read, fifo_empty, fifo_load, fifo_tag_write,
                       fifo_tag_in);
      if (store_in_reset) begin
        store_reset_edges++;
        store_checking = 1;
      end else begin
        store_writes += $countones(fifo_write);
        store_tag_writes += $countones(fifo_tag_write);
        case (store.last_output)
          STORE_OUTPUT_LOAD:    store_loads++;
          STORE_OUTPUT_IDLE:    store_idle_holds++;
          STORE_OUTPUT_NOTHING: store_empty_holds++;
          default: ;
        endcase
      end
    end
    store_check(1);
    store_in_reset = (rst_n !== 1'b1);
    store_reset_known = 1;
    store_drive(rst_n === 1'b1);

    /* verilator lint_off ZERODLY */
    #(period_ns / 4.0);
    /* verilator lint_on ZERODLY */
    store_check(0);
  end

  // Final sweep of every slot and tag, then every bit of every slot, of
  // every tag and of the bypass must have been read as 0 and as 1
  task automatic store_finish();
    store_final_request = 1;
    while (!store_final_done)
      cycles(1);
    cycles(2);
    for (int i = 0; i < STORE_SLOTS; i++) begin
      if (store_seen_one[i] !== '1 || store_seen_zero[i] !== '1)
        fail($sformatf("store slot %0d: bits %h never read as 1, bits %h never read as 0", i, ~store_seen_one[i],
                       ~store_seen_zero[i]));
      if (store_tag_one[i] !== '1 || store_tag_zero[i] !== '1)
        fail($sformatf("store tag %0d: bits %b never read as 1, bits %b never read as 0", i, ~store_tag_one[i],
                       ~store_tag_zero[i]));
    end
    if (store_bypass_one !== '1 || store_bypass_zero !== '1)
      fail("store bypass: a bit of fifo_in never passed as 0 and as 1");
  endtask

  // ==========================================================================
  // Test sequence helpers
  // ==========================================================================

  task automatic cycles(input int count);
    repeat (count) @(posedge clk);
    #0.01;
  endtask

  // Core reset of the tile, with the link sender reset alongside
  task automatic core_reset(input int length);
    core_reset_request = length;
    cycles(1);
    while (core_reset_request != 0 || core_reset_left > 0)
      cycles(1);
  endtask

  function automatic bench_packet make_packet(input int vc, input bitmap_t bitmap, input int length,
                                              input packet_kind_t kind);
    bench_packet packet;
    int          length_field;
    packet = new();
    packet.id = packet_count++;
    packet.vc = vc;
    packet.length = length;
    length_field = (kind == PACKET_ZERO_LENGTH) ? 0 : length;
    if (kind == PACKET_EMPTY_BITMAP)
      bitmap = '0;
    packet.flit[0] = make_header(bitmap, length_field,
                                 46'({random_word(STREAM_PACKETS), random_word(STREAM_PACKETS)}));
    if (kind == PACKET_BAD_CRC)
      packet.flit[0][127:112] = packet.flit[0][127:112] ^ 16'(random_range(STREAM_PACKETS, 1, 16'hFFFF));
    packet.flit[1] = random_flit(STREAM_PACKETS);
    packet.flit[2] = random_flit(STREAM_PACKETS);
    for (int i = 0; i < 3; i++) begin
      packet.stored[i] = STORED_CLEAN;
      packet.arrival[i] = -1;
    end
    packet.check = HEADER_GOOD;
    packet.sent = 0;
    packet.hold_after = 0;
    packet.not_before = 0;
    packet.branches_done = 0;
    packet.first_header = -1;
    packet.last_tail = -1;
    packet.done = 0;
    return packet;
  endfunction

  function automatic void queue_packet(input bench_packet packet);
    send_queue[packet.vc].push_back(packet);
    send_order.push_back(packet);
  endfunction

  function automatic bench_packet send(input int vc, input bitmap_t bitmap, input int length,
                                       input packet_kind_t kind = PACKET_GOOD);
    bench_packet packet;
    packet = make_packet(vc, bitmap, length, kind);
    queue_packet(packet);
    return packet;
  endfunction

  function automatic bit core_idle();
    for (int v = 0; v < VCS; v++)
      if (send_queue[v].size() != 0 || expected_requests[v].size() != 0 || ungranted[v].size() != 0 ||
          credits[v] != SLOTS_PER_VC)
        return 0;
    return granted.size() == 0 && current == null && open_packets.size() == 0;
  endfunction

  // Drain: every packet sent and every credit back
  task automatic wait_idle(input int timeout);
    int start;
    start = cycle;
    while (!core_idle()) begin
      if (cycle - start > timeout) begin
        for (int v = 0; v < VCS; v++)
          $display("  VC %0d: %0d to send, %0d splits due, %0d ungranted, %0d credits", v, send_queue[v].size(),
                   expected_requests[v].size(), ungranted[v].size(), credits[v]);
        $display("  %0d granted, %0d packets open", granted.size(), open_packets.size());
        fail("tile did not drain");
      end
      cycles(1);
    end
    cycles(8);
    if (!core_idle())
      fail("activity after drain");
  endtask

  task automatic wait_done(input bench_packet packets [$], input int timeout);
    int start;
    bit     all_done;
    start = cycle;
    do begin
      all_done = 1;
      foreach (packets[i])
        if (!packets[i].done || packets[i].sent != packets[i].length)
          all_done = 0;
      if (!all_done && cycle - start > timeout)
        fail("packets not finished in time");
      if (!all_done)
        cycles(1);
    end while (!all_done);
  endtask

  // ==========================================================================
  // Ring helpers
  // ==========================================================================

  bit ring_sequence_next = 0;

  task automatic ring_command(input bit write, input logic [7:0] address, input logic [7:0] data,
                              output int status, output logic [7:0] value);
    logic [7:0] frame [3];
    bit         sequence_bit;
    int         first_cycle;
    sequence_bit = ring_sequence_next;
    ring_sequence_next = ~ring_sequence_next;
    ring_commands++;
    ring.send_frame(ring_command_byte0(sequence_bit, write, 0), address, data);
    ring.wait_response(frame, first_cycle);
    if (!ring_is_response(frame[0]))
      fail("ring response without bit 7");
    if (ring_sequence(frame[0]) != sequence_bit)
      fail("ring response with the wrong sequence bit");
    status = ring_status(frame[0]);
    if (status == RING_DONE && frame[1] !== address)
      fail($sformatf("ring response for address %h, expected %h", frame[1], address));
    value = frame[2];
  endtask

  // Checked accesses: the model gives the value after the access
  task automatic ring_write(input logic [7:0] address, input logic [7:0] data);
    int         status;
    logic [7:0] value;
    logic [7:0] expected;
    ring_command(1, address, data, status, value);
    if (status != RING_DONE)
      fail($sformatf("ring write to %h answered with status %0d", address, status));
    expected = registers.write(address, data);
    if (address == REG_INJECT_CONTROL && data[1:0] == 2'b11) begin
      if (value[7:2] != 0 || value[1] != 1'b1)
        fail($sformatf("injection control reads %h after arming both", value));
    end else if (value !== expected)
      fail($sformatf("ring write to %h reads back %h, expected %h", address, value, expected));
  endtask

  task automatic ring_read(input logic [7:0] address);
    int         status;
    logic [7:0] value;
    logic [7:0] expected;
    ring_command(0, address, 8'h00, status, value);
    if (status != RING_DONE)
      fail($sformatf("ring read of %h answered with status %0d", address, status));
    expected = registers.read(address);
    if (value !== expected)
      fail($sformatf("ring read of %h gives %h, expected %h", address, value, expected));
  endtask

  task automatic check_counters();
    ring_read(REG_CRC_ERRORS);
    ring_read(REG_FORMAT_ERRORS);
    ring_read(REG_CORRECTED);
    ring_read(REG_UNCORRECTABLE);
  endtask

  // Arm an injection and see it armed
  task automatic arm_injection(input int control, input int bit_a, input int bit_b);
    ring_write(REG_INJECT_BIT_A, bit_a[7:0]);
    ring_write(REG_INJECT_BIT_B, bit_b[7:0]);
    ring_write(REG_INJECT_CONTROL, control[7:0]);
  endtask

  // ==========================================================================
  // Runs
  // ==========================================================================

  // Power workload: back-to-back broadcasts on every VC
  task automatic run_virus();
    bench_packet packet;
    flit_t       header;
    grant_mode = GRANT_BLOCK;
    send_interleave = 1;
    for (int i = 0; i < 16; i++) begin
      packet = make_packet(i % VCS, {64{1'b1}}, 3, PACKET_GOOD);
      header = packet.flit[0];
      packet.flit[1] = ~header;
      packet.flit[2] = header;
      queue_packet(packet);
    end
    wait_idle(6000);
    $display("FIGURE flit_permille %0d", branch_flits * 1000 / (last_branch_tail - first_branch_header + 1));
  endtask

  // Idle tile, one packet at a time, of every length on every VC
  task automatic run_latency();
    bench_packet packet;
    grant_mode = GRANT_BLOCK;
    check_latency_table = 1;
    for (int i = 0; i < 24; i++) begin
      packet = send(i % VCS, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 4)), (i / VCS) % 3 + 1);
      wait_idle(200);
      for (int k = 1; k < packet.length; k++)
        if (packet.arrival[k] != packet.arrival[0] + k)
          fail($sformatf("latency packet %0d sent with a gap before flit %0d", packet.id, k));
      cycles(random_range(STREAM_SEQUENCE, 0, 5));
    end
    $display("FIGURE first_branch_cycles %0d", worst_first_branch);

    // Tail held back on the link, so the split must wait for it
    for (int i = 0; i < 12; i++) begin
      packet = make_packet(i % VCS, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 3)), 2 + (i % 2),
                           PACKET_GOOD);
      packet.hold_after = packet.length - 1;
      queue_packet(packet);
      while (packet.sent < packet.hold_after)
        cycles(1);
      cycles(1 + (i % 6));
      packet.hold_after = 0;
      wait_idle(200);
    end
    check_latency_table = 0;
  endtask

  // Single-VC broadcasts leaving in exactly 3k cycles
  task automatic run_broadcast();
    grant_mode = GRANT_BLOCK;
    check_back_to_back = 1;
    send_interleave = 0;
    for (int i = 0; i < 5; i++)
      void'(send(0, {64{1'b1}}, 3));
    wait_idle(3000);
    for (int i = 0; i < 3; i++)
      void'(send(2, {64{1'b1}}, 3));
    wait_idle(3000);
  endtask

  // Random route table, written with the link quiet
  task automatic load_random_routes(input int entries, input int spread);
    for (int i = 0; i < entries; i++)
      ring_write(8'(random_range(STREAM_SEQUENCE, 0, 127)),
                 8'(random_range(STREAM_SEQUENCE, 0, spread - 1) | (random_range(STREAM_SEQUENCE, 0, 3) << 6)));
  endtask

  function automatic bitmap_t traffic_bitmap();
    case (random_range(STREAM_PACKETS, 0, 3))
      0: return random_bitmap(STREAM_PACKETS, 1);
      1: return random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 2, 6));
      2: return random_bitmap(STREAM_PACKETS, 64);
      default: return {64{1'b1}};
    endcase
  endfunction

  task automatic random_traffic(input int packets, input int drop_percent);
    packet_kind_t kind;
    int           pick;
    for (int i = 0; i < packets; i++) begin
      kind = PACKET_GOOD;
      pick = random_range(STREAM_PACKETS, 0, 99);
      if (pick < drop_percent)
        kind = packet_kind_t'(random_range(STREAM_PACKETS, 1, 3));
      void'(send(random_range(STREAM_PACKETS, 0, 3), traffic_bitmap(), random_range(STREAM_PACKETS, 1, 3), kind));
    end
  endtask

  task automatic run_traffic();
    int route_writes [4] = '{24, 40, 16, 128};
    int route_spread [4] = '{64, 4, 64, 2};
    int delay_max [4] = '{2, 8, 14, 3};
    int percent [4] = '{100, 80, 60, 100};
    int idle [4] = '{0, 10, 25, 0};
    grant_mode = GRANT_RANDOM;
    send_interleave = 1;
    for (int phase = 0; phase < 4; phase++) begin
      load_random_routes(route_writes[phase], route_spread[phase]);
      grant_delay_max = delay_max[phase];
      grant_percent = percent[phase];
      send_idle_percent = idle[phase];
      random_traffic(60, 0);
      wait_idle(20000);
    end
    check_counters();
  endtask

  // Header C reaches the link register near the cycle of A's last split,
  // while B waits behind A on the same VC
  task automatic split_timing_case(input int vc, input int ports, input int offset);
    bench_packet first;
    bench_packet third;
    first = make_packet(vc, random_bitmap(STREAM_PACKETS, ports), 1, PACKET_GOOD);
    third = make_packet(vc, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 8)), 1, PACKET_GOOD);
    queue_packet(first);
    void'(send(vc, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 8)), 1));
    while (first.arrival[0] < 0)
      cycles(1);
    third.not_before = first.arrival[0] + offset;
    queue_packet(third);
    wait_idle(2000);
  endtask

  // Short packets that must keep the destinations of the one before
  task automatic run_short();
    int delay_max [3] = '{0, 3, 10};
    int percent [3] = '{100, 100, 70};
    grant_mode = GRANT_RANDOM;
    grant_delay_max = 3;
    send_interleave = 0;
    for (int i = 0; i < 40; i++)
      void'(send(1, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 2, 6)), 1));
    wait_idle(4000);

    // Every arrival cycle of C from one after B to well past A's last split
    for (int round = 0; round < 3; round++) begin
      grant_mode = (round == 0) ? GRANT_BLOCK : GRANT_RANDOM;
      grant_delay_max = delay_max[round];
      grant_percent = percent[round];
      for (int ports = 2; ports <= 8; ports++)
        for (int offset = 2; offset <= ports + 8; offset++)
          split_timing_case((ports + offset + round) % VCS, ports, offset);
    end
    grant_mode = GRANT_RANDOM;
    grant_delay_max = 3;
    grant_percent = 100;
    load_random_routes(16, 8);
    for (int i = 0; i < 30; i++)
      void'(send(3, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 2, 5)), 1));
    wait_idle(4000);
    for (int i = 0; i < 40; i++)
      void'(send(0, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 4)),
                 (random_range(STREAM_PACKETS, 0, 1) != 0) ? 3 : 1,
                 (random_range(STREAM_PACKETS, 0, 3) == 0) ? packet_kind_t'(random_range(STREAM_PACKETS, 1, 3))
                                                            : PACKET_GOOD));
    wait_idle(6000);
    send_interleave = 1;
    grant_mode = GRANT_BLOCK;
    random_traffic(40, 30);
    wait_idle(6000);
    check_counters();
    held_done_marks();
  endtask

  // On one VC a one-flit packet, a two-flit packet A and a one-flit packet B
  // into the idle tile. B's header slot is done at the rewrite of B's last
  // split, and A's payload slot only when A's last branch sends it, so B's
  // done mark must be held until A's slot is freed. B's group count moves
  // the rewrite of its last split from two cycles before A's payload to
  // three cycles after it, and each triple moves B one slot on.
  task automatic held_done_marks();
    grant_mode = GRANT_BLOCK;
    send_interleave = 0;
    for (int v = 0; v < VCS; v++)
      for (int i = 0; i < 3 * HELD_GROUPS_MAX; i++) begin
        void'(send(v, random_bitmap(STREAM_PACKETS, 1), 1));
        void'(send(v, random_bitmap(STREAM_PACKETS, 1), 2));
        void'(send(v, random_bitmap(STREAM_PACKETS, 1 + i / 3), 1));
        wait_idle(500);
      end
  endtask

  // One injected codeword in a packet, the header or a payload flit
  task automatic injection_case(input int flit_index, input int control, input int bit_a, input int bit_b,
                                input bitmap_t bitmap);
    bench_packet packet;
    bench_packet done_list [$];
    packet = make_packet(random_range(STREAM_PACKETS, 0, 3), bitmap, 3, PACKET_GOOD);
    if (flit_index == 0)
      arm_injection(control, bit_a, bit_b);
    else
      packet.hold_after = flit_index;
    queue_packet(packet);
    if (flit_index != 0) begin
      while (packet.sent < flit_index)
        cycles(1);
      cycles(4);
      arm_injection(control, bit_a, bit_b);
      packet.hold_after = 0;
    end
    done_list.push_back(packet);
    wait_done(done_list, 3000);
    ring_read(REG_INJECT_CONTROL);
  endtask

  task automatic run_errors();
    int bit_a;
    int bit_b;
    grant_mode = GRANT_RANDOM;
    grant_delay_max = 4;
    send_interleave = 1;

    // Dropped headers, up to the counters' saturation
    for (int i = 0; i < 260; i++)
      void'(send(random_range(STREAM_PACKETS, 0, 3),
                 random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 3)), 1, PACKET_BAD_CRC));
    for (int i = 0; i < 20; i++)
      void'(send(random_range(STREAM_PACKETS, 0, 3), '0, random_range(STREAM_PACKETS, 1, 3), PACKET_EMPTY_BITMAP));
    for (int i = 0; i < 20; i++)
      void'(send(random_range(STREAM_PACKETS, 0, 3), random_bitmap(STREAM_PACKETS, 2),
                 random_range(STREAM_PACKETS, 1, 3), PACKET_ZERO_LENGTH));
    wait_idle(6000);
    check_counters();
    ring_write(REG_CRC_ERRORS, 8'h5A);
    ring_write(REG_FORMAT_ERRORS, 8'h01);
    check_counters();

    // Mixed drops and good packets
    random_traffic(30, 40);
    wait_idle(6000);
    check_counters();

    // Injections into headers and payload flits
    for (int i = 0; i < 6; i++) begin
      bit_a = random_range(STREAM_SEQUENCE, 0, 136);
      do
        bit_b = random_range(STREAM_SEQUENCE, 0, 136);
      while (bit_b == bit_a);
      injection_case(i % 3, 1, bit_a, bit_b, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 5)));
      injection_case((i + 1) % 3, 2, bit_a, bit_b, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 5)));
    end
    injection_case(0, 2, 0, 136, random_bitmap(STREAM_PACKETS, 3));
    injection_case(1, 1, 200, 5, random_bitmap(STREAM_PACKETS, 2));
    injection_case(2, 2, 7, 255, random_bitmap(STREAM_PACKETS, 2));
    injection_case(0, 2, 137, 180, random_bitmap(STREAM_PACKETS, 2));
    injection_case(1, 3, 12, 99, random_bitmap(STREAM_PACKETS, 2));
    check_counters();

    // Every check bit alone and every pair of check bits, in payload flits
    for (int a = FLIT_BITS; a < CODE_BITS; a++) begin
      injection_case(1 + (a % 2), 1, a, 0, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 3)));
      ring_read(REG_CORRECTED);
      ring_read(REG_UNCORRECTABLE);
    end
    for (int a = FLIT_BITS; a < CODE_BITS; a++)
      for (int b = a + 1; b < CODE_BITS; b++) begin
        injection_case(1 + ((a + b) % 2), 2, a, b, random_bitmap(STREAM_PACKETS, random_range(STREAM_PACKETS, 1, 3)));
        ring_read(REG_CORRECTED);
        ring_read(REG_UNCORRECTABLE);
      end

    // An armed injection passes over a dropped header
    arm_injection(2, 3, 64);
    void'(send(1, random_bitmap(STREAM_PACKETS, 2), 1, PACKET_BAD_CRC));
    wait_idle(500);
    ring_read(REG_INJECT_CONTROL);
    void'(send(1, random_bitmap(STREAM_PACKETS, 3), 2));
    wait_idle(1000);
    ring_read(REG_INJECT_CONTROL);

    // Corrected-error count past saturation with broadcast headers
    for (int i = 0; i < 5; i++) begin
      arm_injection(1, random_range(STREAM_SEQUENCE, 0, 136), 0);
      void'(send(i % VCS, {64{1'b1}}, 1));
      wait_idle(2000);
    end
    check_counters();
    ring_write(REG_CORRECTED, 8'hFF);
    ring_write(REG_UNCORRECTABLE, 8'h00);
    check_counters();
  endtask

  // A second command while the first one's handshake is open
  task automatic ring_busy_case(input logic [7:0] first_data, input logic [7:0] second_data);
    logic [7:0] frame [3];
    logic [7:0] first_frame [3];
    logic [7:0] second_frame [3];
    int         first_response = 0;
    int         second_response = 0;
    int         response_cycle;
    int         second_last_byte;
    bit         first_sequence;
    first_sequence = ring_sequence_next;
    ring_commands += 2;
    ring.send_frame(ring_command_byte0(first_sequence, 1, 0), REG_INJECT_BIT_A, first_data);
    ring.send_frame(ring_command_byte0(~first_sequence, 1, 0), REG_INJECT_BIT_A, second_data);
    for (int i = 0; i < 2; i++) begin
      ring.wait_response(frame, response_cycle);
      if (ring_sequence(frame[0]) == first_sequence) begin
        first_frame = frame;
        first_response = response_cycle;
      end else begin
        second_frame = frame;
        second_response = response_cycle;
      end
    end
    second_last_byte = ring.last_command_cycle;
    if (first_response == 0 || second_response == 0)
      fail("two responses with one sequence bit");
    if (ring_status(first_frame[0]) != RING_DONE || first_frame[2] !== first_data)
      fail($sformatf("first of two commands answered %h %h %h", first_frame[0], first_frame[1], first_frame[2]));
    void'(registers.write(REG_INJECT_BIT_A, first_data));
    if (ring_status(second_frame[0]) == RING_DONE) begin
      if (first_response > second_last_byte + 2)
        fail("command taken while a handshake was open");
      void'(registers.write(REG_INJECT_BIT_A, second_data));
    end else if (ring_status(second_frame[0]) != RING_BUSY)
      fail($sformatf("second of two commands answered with status %0d", ring_status(second_frame[0])));
    ring_read(REG_INJECT_BIT_A);
  endtask

  // One frame of a ring burst: a command for the tile or a frame it passes on
  typedef struct {
    bit         own;
    bit         write;
    logic [7:0] byte0;
    logic [7:0] address;
    logic [7:0] data;
    int         gap;
  } ring_frame_t;

  function automatic ring_frame_t own_frame(input bit write, input logic [7:0] address, input logic [7:0] data,
                                            input int gap);
    ring_frame_t frame;
    frame.own = 1;
    frame.write = write;
    frame.byte0 = 8'h00;
    frame.address = address;
    frame.data = data;
    frame.gap = gap;
    return frame;
  endfunction

  // A command for a later node or a response on its way to the agent. A
  // response never carries node 0, so it cannot pass for the tile's own.
  function automatic ring_frame_t passed_frame(input int gap);
    ring_frame_t frame;
    frame.own = 0;
    frame.write = 0;
    if (random_range(STREAM_SEQUENCE, 0, 1) != 0)
      frame.byte0 = ring_command_byte0(1'(random_range(STREAM_SEQUENCE, 0, 1)),
                                       1'(random_range(STREAM_SEQUENCE, 0, 1)),
                                       random_range(STREAM_SEQUENCE, 1, 31));
    else
      frame.byte0 = ring_response_byte0(1'(random_range(STREAM_SEQUENCE, 0, 1)), random_range(STREAM_SEQUENCE, 0, 3),
                                        random_range(STREAM_SEQUENCE, 1, 15));
    frame.address = 8'(random_range(STREAM_SEQUENCE, 0, 255));
    frame.data = 8'(random_range(STREAM_SEQUENCE, 0, 255));
    frame.gap = gap;
    return frame;
  endfunction

  // Route entries for the commands of one burst, each used once
  function automatic void burst_addresses(input int count, output logic [7:0] addresses [$]);
    logic [7:0] address;
    addresses = {};
    while (addresses.size() < count) begin
      address = 8'(random_range(STREAM_SEQUENCE, 0, 127));
      if (!(address inside {addresses}))
        addresses.push_back(address);
    end
  endfunction

  // Frames sent with the given gaps. Every command for the tile must be
  // answered. A command may be busy only while an earlier access can still
  // be open, and done only once the earlier accesses are answered.
  task automatic ring_burst(input ring_frame_t frames [$]);
    ring_frame_t commands [$];
    bit          sequences [$];
    logic [23:0] answers [$];
    int          answer_cycles [$];
    int          answer_starts [$];
    logic [7:0]  frame [3];
    logic [7:0]  expected;
    int          response_cycle;
    int          latest_done;
    int          latest_start;
    int          command_end;
    int          status;
    int          match;
    bit          strict;
    bit          sequence_bit;

    strict = 1;
    ring.command_end_log.delete();
    foreach (frames[i]) begin
      if (frames[i].own) begin
        sequence_bit = ring_sequence_next;
        ring_sequence_next = ~ring_sequence_next;
        ring_commands++;
        commands.push_back(frames[i]);
        sequences.push_back(sequence_bit);
        ring.send_frame_gap(ring_command_byte0(sequence_bit, frames[i].write, 0), frames[i].address,
                            frames[i].data, frames[i].gap);
      end else begin
        strict = 0;
        ring.send_frame_gap(frames[i].byte0, frames[i].address, frames[i].data, frames[i].gap);
      end
    end
    for (int i = 0; i < commands.size(); i++) begin
      ring.wait_response(frame, response_cycle);
      answers.push_back({frame[0], frame[1], frame[2]});
      answer_cycles.push_back(response_cycle);
    end
    ring.wait_quiet();

    // A response that follows another response of the node within two idle
    // cycles may have waited for it, so it counts from the start of that one
    foreach (answer_cycles[k]) begin
      int start;
      bit moved;
      start = answer_cycles[k];
      do begin
        moved = 0;
        foreach (answer_cycles[m])
          if (m != k && answer_cycles[m] >= start - 6 && answer_cycles[m] <= start - 4) begin
            start = answer_cycles[m];
            moved = 1;
          end
      end while (moved);
      answer_starts.push_back(start);
    end

    // Statuses in command order. A response held back behind passed frames
    // says nothing of when its handshake ended, so only a burst without
    // passed frames checks that a done command found no access open.
    latest_done = -1000000;
    latest_start = -1000000;
    foreach (commands[j]) begin
      match = -1;
      foreach (answers[k])
        if (match < 0 && ring_sequence(answers[k][23:16]) == sequences[j] &&
            answers[k][15:8] === commands[j].address)
          match = k;
      if (match < 0)
        fail($sformatf("no response for command %0d of a burst", j));
      status = ring_status(answers[match][23:16]);
      command_end = ring.command_end_log[j];
      if (status == RING_DONE) begin
        if (strict && latest_start > command_end + 2)
          fail($sformatf("command %0d of a burst taken while a handshake was open", j));
        expected = commands[j].write ? registers.write(commands[j].address, commands[j].data)
                                     : registers.read(commands[j].address);
        if (answers[match][7:0] !== expected)
          fail($sformatf("command %0d of a burst to %h gives %h, expected %h", j, commands[j].address,
                         answers[match][7:0], expected));
        if (answer_starts[match] > latest_start)
          latest_start = answer_starts[match];
        if (answer_cycles[match] > latest_done)
          latest_done = answer_cycles[match];
      end else if (status == RING_BUSY) begin
        if (latest_done < command_end - 2)
          fail($sformatf("command %0d of a burst answered busy after every earlier one was answered", j));
        ring_busy_answers++;
      end else
        fail($sformatf("command %0d of a burst answered with status %0d", j, status));
      answers.delete(match);
      answer_cycles.delete(match);
      answer_starts.delete(match);
    end
  endtask

  // Commands for the tile in every spacing, alone and between passed frames
  task automatic ring_spacing_sweep();
    ring_frame_t frames [$];
    logic [7:0]  addresses [$];
    for (int first_gap = 1; first_gap <= 14; first_gap++)
      for (int second_gap = 1; second_gap <= 9; second_gap++) begin
        burst_addresses(3, addresses);
        frames = {};
        frames.push_back(own_frame(1, addresses[0], 8'(random_range(STREAM_SEQUENCE, 0, 255)), first_gap));
        frames.push_back(own_frame(second_gap % 2, addresses[1], 8'(random_range(STREAM_SEQUENCE, 0, 255)),
                                   second_gap));
        frames.push_back(own_frame(1, addresses[2], 8'(random_range(STREAM_SEQUENCE, 0, 255)), 1));
        ring_burst(frames);
      end

    // Frames passed while the response goes out
    for (int gap = 1; gap <= 16; gap++)
      for (int pattern = 0; pattern < 4; pattern++) begin
        burst_addresses(1, addresses);
        frames = {};
        if (pattern >= 2)
          frames.push_back(passed_frame(1));
        frames.push_back(own_frame(pattern % 2, addresses[0], 8'(random_range(STREAM_SEQUENCE, 0, 255)), gap));
        frames.push_back(passed_frame(1));
        frames.push_back(passed_frame((pattern == 1) ? 2 : 1));
        frames.push_back(passed_frame(random_range(STREAM_SEQUENCE, 1, 3)));
        ring_burst(frames);
      end
  endtask

  // Register ring: every route entry, passing on, sequence bits, unused addresses
  task automatic run_ring();
    logic [7:0] byte0;
    logic [7:0] value;
    for (int a = 0; a < 128; a++)
      ring_write(a[7:0], 8'(random_range(STREAM_SEQUENCE, 0, 255)));
    for (int a = 0; a < 128; a++)
      ring_read(a[7:0]);

    // Frames for other nodes and responses pass through
    for (int i = 0; i < 12; i++) begin
      if (i % 3 == 2)
        byte0 = ring_response_byte0(1'(random_range(STREAM_SEQUENCE, 0, 1)), random_range(STREAM_SEQUENCE, 0, 3),
                                    random_range(STREAM_SEQUENCE, 0, 15));
      else
        byte0 = ring_command_byte0(1'(random_range(STREAM_SEQUENCE, 0, 1)), 1'(random_range(STREAM_SEQUENCE, 0, 1)),
                                   random_range(STREAM_SEQUENCE, 1, 31));
      ring.send_frame(byte0, 8'(random_range(STREAM_SEQUENCE, 0, 255)), 8'(random_range(STREAM_SEQUENCE, 0, 255)));
      ring.wait_quiet();
    end
    ring.send_frame(ring_command_byte0(0, 1, 1), 8'h00, 8'h3F);
    ring.wait_quiet();
    ring.send_frame(ring_command_byte0(1, 0, 31), 8'h80, 8'h00);
    ring.wait_quiet();

    // Other registers and unused addresses
    ring_write(REG_INJECT_BIT_A, 8'hA5);
    ring_write(REG_INJECT_BIT_B, 8'h5A);
    ring_read(REG_INJECT_BIT_A);
    ring_read(REG_INJECT_BIT_B);
    ring_write(REG_INJECT_CONTROL, 8'hFD);
    ring_read(REG_INJECT_CONTROL);
    ring_write(REG_INJECT_CONTROL, 8'h00);
    ring_read(REG_INJECT_CONTROL);
    for (int i = 0; i < 12; i++) begin
      value = (i < 2) ? ((i == 0) ? 8'h87 : 8'hFF) : 8'(random_range(STREAM_SEQUENCE, 135, 255));
      ring_write(value, 8'(random_range(STREAM_SEQUENCE, 0, 255)));
      ring_read(value);
    end
    check_counters();
    ring_busy_case(8'h11, 8'h22);
    ring_busy_case(8'h33, 8'h44);
    ring_spacing_sweep();

    // The table steers the splits
    send_interleave = 1;
    grant_mode = GRANT_RANDOM;
    grant_delay_max = 2;
    for (int v = 0; v < VCS; v++)
      void'(send(v, {64{1'b1}}, 1));
    wait_idle(2000);
    load_random_routes(8, 3);
    for (int v = 0; v < VCS; v++)
      void'(send(v, {64{1'b1}}, 2));
    wait_idle(2000);
  endtask

  // Commands for the tile mixed into a stream of passed frames
  task automatic run_ring_stream();
    ring_frame_t frames [$];
    logic [7:0]  addresses [$];
    int          count;

    // An access, a busy answer, passed frames, and two more commands while
    // the first response is still held back
    for (int passed = 1; passed <= 4; passed++) begin
      burst_addresses(4, addresses);
      frames = {};
      frames.push_back(own_frame(1, addresses[0], 8'(random_range(STREAM_SEQUENCE, 0, 255)), 1));
      frames.push_back(own_frame(0, addresses[1], 8'h00, 1));
      repeat (passed) frames.push_back(passed_frame(1));
      frames.push_back(own_frame(1, addresses[2], 8'(random_range(STREAM_SEQUENCE, 0, 255)), 1));
      frames.push_back(own_frame(0, addresses[3], 8'h00, 1));
      ring_burst(frames);
    end

    // Random bursts, mostly with single idle cycles
    for (int i = 0; i < 300; i++) begin
      count = random_range(STREAM_SEQUENCE, 2, 6);
      burst_addresses(count, addresses);
      frames = {};
      for (int f = 0; f < count; f++) begin
        int gap;
        gap = (random_range(STREAM_SEQUENCE, 0, 3) == 0) ? random_range(STREAM_SEQUENCE, 2, 8) : 1;
        if (f == 0 || random_range(STREAM_SEQUENCE, 0, 1) != 0)
          frames.push_back(own_frame(1'(random_range(STREAM_SEQUENCE, 0, 1)), addresses[f],
                                     8'(random_range(STREAM_SEQUENCE, 0, 255)), gap));
        else
          frames.push_back(passed_frame(gap));
      end
      ring_burst(frames);
    end
    for (int a = 0; a < 128; a++)
      ring_read(a[7:0]);
  endtask

  // Escape VCs move while minimal grants are withheld
  task automatic run_escape();
    bench_packet escape_packets [$];
    grant_mode = GRANT_RANDOM;
    grant_delay_max = 2;
    send_interleave = 1;
    hold_minimal_grants = 1;
    for (int i = 0; i < 6; i++)
      void'(send(i % 2, {64{1'b1}}, 3));
    cycles(200);
    for (int i = 0; i < 24; i++)
      escape_packets.push_back(send(2 + (i % 2), traffic_bitmap(), random_range(STREAM_PACKETS, 1, 3)));
    wait_done(escape_packets, 8000);
    cycles(500);
    for (int v = 0; v < 2; v++)
      if (expected_requests[v].size() == 0 && ungranted[v].size() == 0)
        fail("minimal VC drained while its grants were withheld");
    hold_minimal_grants = 0;
    wait_idle(6000);
  endtask

  // Packets not yet begun are dropped from the sender
  function automatic void cut_queues();
    for (int v = 0; v < VCS; v++)
      while (send_queue[v].size() != 0 && send_queue[v][$].sent == 0)
        void'(send_queue[v].pop_back());
    for (int i = send_order.size() - 1; i >= 0; i--)
      if (send_order[i].sent == 0)
        send_order.delete(i);
  endfunction

  // Branch flits of VC measured over the window, with three-flit broadcasts
  // back to back on it and, when held is not negative, on VC held, whose
  // requests after its first held_grants are never granted. Block timing
  // for the other VCs and for those first grants.
  task automatic withheld_window(input int held, input int measured, output int flits,
                                 input int held_grants = 0);
    bench_packet packet;
    flit_t       header;
    grant_mode = GRANT_BLOCK;
    send_interleave = 1;
    grant_hold_mask = (held >= 0 && held_grants == 0) ? 4'(1 << held) : 4'h0;
    if (held >= 0 && held_grants > 0)
      grants_left[held] = held_grants;
    for (int i = 0; i < WITHHELD_PACKETS; i++)
      for (int v = 0; v < VCS; v++)
        if (v == measured || (v == held && i < 4)) begin
          packet = make_packet(v, {64{1'b1}}, 3, PACKET_GOOD);
          header = packet.flit[0];
          packet.flit[1] = ~header;
          packet.flit[2] = header;
          queue_packet(packet);
        end
    cycles(WITHHELD_SETTLE);
    foreach (vc_flits[v])
      vc_flits[v] = 0;
    vc_counting = 1;
    cycles(WITHHELD_WINDOW);
    vc_counting = 0;
    flits = vc_flits[measured];

    // The held VC must have had its grants and still wait in its packet
    if (held >= 0 && held_grants > 0 && (grants_left[held] != 0 || ungranted[held].size() == 0))
      fail($sformatf("VC %0d was not held after its first %0d grants", held, held_grants));
    cut_queues();
    grant_hold_mask = 4'h0;
    foreach (grants_left[v])
      grants_left[v] = -1;
    wait_idle(8000);
  endtask

  // Each VC beside a VC whose grants are held, against its rate alone
  task automatic run_vc_withheld();
    int alone [VCS];
    int beside;
    int ratio;
    int lowest;
    int held [4] = '{0, 0, 2, 2};
    int measured [4] = '{1, 2, 3, 1};
    for (int v = 1; v < VCS; v++) begin
      withheld_window(-1, v, alone[v]);
      $display("VC %0d alone: %0d flits in %0d cycles", v, alone[v], WITHHELD_WINDOW);
      if (alone[v] == 0)
        fail($sformatf("VC %0d sent nothing alone", v));
    end
    lowest = 1000;
    foreach (held[i]) begin
      withheld_window(held[i], measured[i], beside);
      ratio = beside * 1000 / alone[measured[i]];
      $display("VC %0d beside held VC %0d: %0d flits in %0d cycles, %0d per mille of its rate alone",
               measured[i], held[i], beside, WITHHELD_WINDOW, ratio);
      $display("FIGURE vc%0d_beside_held_vc%0d_permille %0d", measured[i], held[i], ratio);
      if (ratio < lowest)
        lowest = ratio;
    end
    $display("FIGURE vc_withheld_ratio_permille %0d", lowest);
    if (lowest < WITHHELD_RATIO)
      fail($sformatf("a VC kept %0d per mille of its rate alone beside a held VC, the limit is %0d",
                     lowest, WITHHELD_RATIO));
  endtask

  // Each VC beside a VC whose grants stop in the middle of its broadcast,
  // after its first branch or its first three, against its rate alone
  task automatic run_vc_withheld_after_grant();
    int alone [VCS];
    int beside;
    int ratio;
    int pair_lowest;
    int lowest;
    int held [3] = '{0, 2, 0};
    int measured [3] = '{1, 3, 2};
    int held_grants [2] = '{1, 3};
    for (int v = 1; v < VCS; v++) begin
      withheld_window(-1, v, alone[v]);
      $display("VC %0d alone: %0d flits in %0d cycles", v, alone[v], WITHHELD_WINDOW);
      if (alone[v] == 0)
        fail($sformatf("VC %0d sent nothing alone", v));
    end
    lowest = 1000;
    foreach (held[i]) begin
      pair_lowest = 1000;
      foreach (held_grants[j]) begin
        withheld_window(held[i], measured[i], beside, held_grants[j]);
        ratio = beside * 1000 / alone[measured[i]];
        $display("VC %0d beside VC %0d held after %0d grants: %0d flits in %0d cycles, %0d per mille",
                 measured[i], held[i], held_grants[j], beside, WITHHELD_WINDOW, ratio);
        if (ratio < pair_lowest)
          pair_lowest = ratio;
      end
      $display("FIGURE vc%0d_beside_vc%0d_held_after_grant_permille %0d", measured[i], held[i], pair_lowest);
      if (pair_lowest < lowest)
        lowest = pair_lowest;
    end
    $display("FIGURE vc_withheld_after_grant_ratio_permille %0d", lowest);
    if (lowest < WITHHELD_RATIO)
      fail($sformatf("a VC kept %0d per mille of its rate alone beside a VC held after grants, the limit is %0d",
                     lowest, WITHHELD_RATIO));
  endtask

  // VC 1's flits over the window with three-flit broadcasts back to back
  // on VC 1 and, unless stop is negative, on VC 0, from a sender that
  // finishes each packet. VC 0 is granted until stop cycles after the
  // packets are queued, never for a stop of 0. Block timing otherwise. The
  // window opens WHOLE_SETTLE cycles after the packets are queued, or
  // WHOLE_AFTER_GRANT cycles after VC 0's last grant where its grants stop.
  task automatic whole_packet_window(input int stop, output int flits);
    bench_packet packet;
    flit_t       header;
    int          queued;
    grant_mode = GRANT_BLOCK;
    send_interleave = 0;
    send_whole = 1;
    if (stop == 0)
      grant_hold_mask = 4'h1;
    else if (stop > 0)
      grant_stop[0] = cycle + stop;
    for (int i = 0; i < WHOLE_PACKETS; i++)
      for (int v = 0; v < 2; v++)
        if (v == 1 || stop >= 0) begin
          packet = make_packet(v, {64{1'b1}}, 3, PACKET_GOOD);
          header = packet.flit[0];
          packet.flit[1] = ~header;
          packet.flit[2] = header;
          queue_packet(packet);
        end
    foreach (vc_flits[v])
      vc_flits[v] = 0;
    vc_counting = 1;
    queued = cycle;
    if (stop > 0) begin
      last_grant[0] = -1;
      while (cycle < grant_stop[0])
        cycles(1);
      if (last_grant[0] < 0)
        fail("VC 0 was never granted before its grants stopped");
      if (cycle > last_grant[0] + WHOLE_AFTER_GRANT)
        fail($sformatf("VC 0's last grant in cycle %0d came more than %0d cycles before its grants stopped",
                       last_grant[0], WHOLE_AFTER_GRANT));
      cycles(last_grant[0] + WHOLE_AFTER_GRANT - cycle);
      $display("VC 0 last granted %0d cycles after the packets were queued, the window opens %0d cycles later",
               last_grant[0] - queued, cycle - last_grant[0]);
      $display("FIGURE vc0_last_grant_cycles %0d", last_grant[0] - queued);
    end else
      cycles(WHOLE_SETTLE);
    if (stop >= 0)
      $display("VC 0 sent %0d flits in the %0d cycles before the window", vc_flits[0], cycle - queued);
    foreach (vc_flits[v])
      vc_flits[v] = 0;
    cycles(WHOLE_WINDOW);
    vc_counting = 0;
    flits = vc_flits[1];

    // VC 0 must still be waiting for a grant
    if (stop >= 0 && ungranted[0].size() == 0)
      fail("VC 0 was not held in the window");
    cut_queues();
    grant_hold_mask = 4'h0;
    grant_stop[0] = -1;
    wait_idle(8000);
    send_whole = 0;
  endtask

  // VC 1 beside a VC 0 that is never granted, against VC 1 alone
  task automatic run_vc_never_granted();
    int alone;
    int beside;
    int ratio;
    whole_packet_window(-1, alone);
    if (alone == 0)
      fail("VC 1 sent nothing alone");
    whole_packet_window(0, beside);
    ratio = beside * 1000 / alone;
    $display("VC 1: %0d flits alone, %0d beside a VC 0 never granted, in %0d cycles, %0d per mille", alone, beside,
             WHOLE_WINDOW, ratio);
    $display("FIGURE vc1_alone_flits %0d", alone);
    $display("FIGURE vc1_beside_never_granted_flits %0d", beside);
    $display("FIGURE vc1_beside_never_granted_permille %0d", ratio);
    if (ratio < WITHHELD_RATIO)
      fail($sformatf("VC 1 kept %0d per mille of its rate alone beside a VC 0 never granted, the limit is %0d",
                     ratio, WITHHELD_RATIO));
  endtask

  // VC 1 beside a VC 0 whose grants stop after a drawn number of cycles
  task automatic run_vc_grants_stop();
    int alone;
    int beside;
    int ratio;
    int stop;
    stop = random_range(STREAM_SEQUENCE, GRANT_STOP_FIRST, GRANT_STOP_LAST);
    $display("VC 0 granted for %0d cycles after the packets are queued", stop);
    $display("FIGURE vc0_grant_stop_cycles %0d", stop);
    whole_packet_window(-1, alone);
    if (alone == 0)
      fail("VC 1 sent nothing alone");
    whole_packet_window(stop, beside);
    ratio = beside * 1000 / alone;
    $display("VC 1: %0d flits alone, %0d beside a VC 0 whose grants stopped, in %0d cycles, %0d per mille", alone,
             beside, WHOLE_WINDOW, ratio);
    $display("FIGURE vc1_alone_flits %0d", alone);
    $display("FIGURE vc1_beside_stopped_vc0_flits %0d", beside);
    $display("FIGURE vc1_beside_stopped_vc0_permille %0d", ratio);
    if (ratio < WITHHELD_RATIO)
      fail($sformatf("VC 1 kept %0d per mille of its rate alone beside a VC 0 whose grants stopped, the limit is %0d",
                     ratio, WITHHELD_RATIO));
  endtask

  // Core reset alone in mid-traffic
  task automatic run_reset_core();
    int         status;
    logic [7:0] value;
    grant_mode = GRANT_RANDOM;
    grant_delay_max = 5;
    send_interleave = 1;

    // A command during the reset is answered not ready
    random_traffic(30, 10);
    cycles(random_range(STREAM_SEQUENCE, 200, 600));
    fork
      core_reset(core_reset_cycles);
      begin
        ring.ring_cycles(2);
        ring_command(1, REG_INJECT_BIT_A, 8'h33, status, value);
        if (status != RING_NOT_READY)
          fail($sformatf("command during the core reset answered with status %0d", status));
      end
    join
    random_traffic(20, 10);
    wait_idle(20000);
    ring_read(REG_INJECT_BIT_A);

    // Traffic and a ring access in the first cycle after the reset
    ring_write(REG_MINIMAL_BASE + 8'd5, 8'd9);
    random_traffic(30, 10);
    cycles(random_range(STREAM_SEQUENCE, 100, 400));
    fork
      begin
        core_reset_request = core_reset_cycles;
        cycles(2);
        random_traffic(20, 10);
        ring.hold_next_frame_for_core_reset();
        ring_command(1, REG_INJECT_BIT_A, 8'hC6, status, value);
        if (status == RING_DONE)
          void'(registers.write(REG_INJECT_BIT_A, 8'hC6));
        else if (status != RING_NOT_READY)
          fail($sformatf("command after the core reset answered with status %0d", status));
      end
    join
    wait_idle(20000);
    ring_read(REG_INJECT_BIT_A);
    ring_read(REG_MINIMAL_BASE + 8'd5);
    check_counters();
  endtask

  // Read after a reset that cut a write: old or new value
  task automatic check_reset_write(input logic [7:0] address, input logic [7:0] written);
    int         status;
    logic [7:0] value;
    ring_command(0, address, 8'h00, status, value);
    if (status != RING_DONE)
      fail($sformatf("first command after a ring reset answered with status %0d", status));
    if (value !== registers.read(address) && value !== written)
      fail($sformatf("interrupted write left %h, expected %h or %h", value, registers.read(address), written));
    void'(registers.write(address, value));
  endtask

  // Ring reset alone in each cycle of a command's handshake
  task automatic run_reset_ring();
    int         span;
    logic [7:0] written;
    grant_mode = GRANT_RANDOM;
    grant_delay_max = 3;
    send_interleave = 1;
    send_idle_percent = 50;
    ring_write(REG_INJECT_BIT_B, 8'h00);
    span = int'(ring.response_latency_worst) + 5;
    for (int offset = 1; offset <= span; offset++) begin
      random_traffic(3, 10);
      written = 8'(random_range(STREAM_SEQUENCE, 1, 255));
      ring.reset_during_next_frame(offset, RING_RESET_CYCLES);
      ring.send_frame(ring_command_byte0(ring_sequence_next, 1, 0), REG_INJECT_BIT_B, written);
      ring_sequence_next = ~ring_sequence_next;
      ring.wait_reset_begun();
      check_reset_write(REG_INJECT_BIT_B, written);
    end
    wait_idle(20000);
    check_counters();
  endtask

  // Both resets together from a random state
  task automatic run_reset_both();
    logic [7:0] written;
    grant_mode = GRANT_RANDOM;
    grant_delay_max = 4;
    send_interleave = 1;
    for (int round = 0; round < 3; round++) begin
      load_random_routes(6, 16);
      random_traffic(30, 10);
      cycles(random_range(STREAM_SEQUENCE, 50, 500));

      // A write in flight when both resets arrive
      written = 8'(random_range(STREAM_SEQUENCE, 1, 255));
      ring.send_frame(ring_command_byte0(ring_sequence_next, 1, 0), REG_INJECT_BIT_B, written);
      ring_sequence_next = ~ring_sequence_next;
      ring.ring_cycles(random_range(STREAM_SEQUENCE, 0, 12));
      fork
        core_reset(core_reset_cycles);
        ring.ring_reset(RING_RESET_CYCLES);
      join
      check_reset_write(REG_INJECT_BIT_B, written);
      random_traffic(20, 10);
      wait_idle(20000);
      check_counters();
    end
  endtask

  // ==========================================================================
  // Main sequence and watchdog
  // ==========================================================================

  initial begin
    core_reset_request = 0;
    fork
      core_reset(core_reset_cycles);
      ring.ring_reset(RING_RESET_CYCLES);
    join
    ring.wait_reset_over();
    wait_idle(200);
    case (test_name)
      "virus":      run_virus();
      "latency":    run_latency();
      "broadcast":  run_broadcast();
      "traffic":    run_traffic();
      "short":      run_short();
      "errors":     run_errors();
      "ring":       run_ring();
      "ring_stream": run_ring_stream();
      "escape":     run_escape();
      "reset_core": run_reset_core();
      "reset_ring": run_reset_ring();
      "reset_both": run_reset_both();
      "vc_withheld": run_vc_withheld();
      "vc_withheld_after_grant": run_vc_withheld_after_grant();
      "vc_never_granted": run_vc_never_granted();
      "vc_grants_stop": run_vc_grants_stop();
      default:      fail($sformatf("unknown test %s", test_name));
    endcase
    wait_idle(2000);
    ring.wait_quiet();
    store_finish();
    store_fewest = store_reads_of[0];
    store_most = store_reads_of[0];
    foreach (store_reads_of[i]) begin
      if (store_reads_of[i] < store_fewest)
        store_fewest = store_reads_of[i];
      if (store_reads_of[i] > store_most)
        store_most = store_reads_of[i];
    end
    $display("%0d packets, %0d branches, %0d ring commands, %0d busy, %0d frames held, %0d core resets, %0d ring frames cut, %0d cycles",
             packet_count, branches_checked, ring_commands, ring_busy_answers, ring.frames_held,
             core_resets, ring.frames_lost, cycle);
    $display("store: %0d writes, %0d slot reads (%0d to %0d a slot), %0d bypass reads, %0d same-slot writes, %0d reset edges",
             store_writes, store_slot_reads, store_fewest, store_most, store_bypass_reads,
             store_same_slot, store_reset_edges);
    $display("store register: %0d loads, %0d holds with fifo_load 0, %0d holds with nothing to take, %0d tag writes, %0d tag reads, %0d same-tag writes",
             store_loads, store_idle_holds, store_empty_holds, store_tag_writes, store_tag_reads, store_same_tag);
    $display("BENCH PASS");
    $finish;
  end

  initial begin
    #250us;
    fail("watchdog");
  end

endmodule
