// ============================================================================
// mcr_tile_ring_agent.sv   Ring neighbours of the tile under test
// ============================================================================
`timescale 1ns/1ps

module mcr_tile_ring_agent (
  input  logic       ring_clk,
  input  logic       rst_n,
  output logic       ring_rst_n,
  output logic       ring_in_valid,
  output logic [7:0] ring_in_data,
  input  logic       ring_out_valid,
  input  logic [7:0] ring_out_data
);
  import mcr_model_pkg::*;

  localparam int FORWARD_CYCLES = 2;
  localparam int RESPONSE_LIMIT = 24;
  localparam int PASSED_DELAY = 8;

  // A frame that is passed while the node sends its own response may be held
  // back by one frame and its gap. It must be passed on time again once the
  // input has been idle for QUIET_CYCLES after the node's last response.
  localparam int HELD_CYCLES    = 4;
  localparam int QUIET_CYCLES   = 6;

  // Ring cycle count, one per falling edge
  int ring_cycle = 0;

  // Transmit schedule: {valid, byte}, one entry a cycle
  logic [8:0] transmit [$];
  bit         hold_for_core_reset = 0;

  // Bytes expected back, passed on by the node
  int         forward_cycle [$];
  logic [7:0] forward_data  [$];
  bit         forward_first [$];
  bit         forward_exact [$];
  int         passed_position = 0;
  int         passed_delay = 0;
  bit         may_hold = 0;
  int         quiet_run = 0;
  bit         out_valid_before = 0;
  int         frames_held = 0;

  // Commands addressed to the node, and their responses
  bit         open_sequence [$];
  logic [7:0] open_address [$];
  int         open_last_cycle [$];
  int         open_passed [$];
  int         response_match = -1;
  logic [7:0] response [3];
  int         response_bytes = 0;
  logic [23:0] responses [$];
  int         response_cycles [$];
  int         last_command_cycle = 0;
  int         command_end_log [$];
  int         response_first_cycle = 0;
  int         response_latency_worst = 0;

  // Frame parsing on the transmit side
  int         transmit_position = 0;
  logic [7:0] frame_byte0 = 8'h00;
  logic [7:0] frame_address = 8'h00;
  bit         transmit_own = 0;
  int     frame_start_cycle = 0;

  // Ring reset control
  int         reset_cycles_left = 0;
  int         reset_request = 0;
  int         reset_offset = -1;
  int         reset_offset_length = 0;
  int     reset_at_cycle = -1;
  bit         in_reset = 1;
  int         frames_lost = 0;
  bit         response_lost = 0;

  function automatic void fail(input string reason);
    $display("BENCH FAIL ring: %s (ring cycle %0d)", reason, ring_cycle);
    $fatal(1, "ring agent");
  endfunction

  // Forget every frame in flight
  function automatic void flush();
    if (open_sequence.size() != 0 || transmit_position != 0) begin
      frames_lost++;
      response_lost = 1;
    end
    transmit.delete();
    forward_cycle.delete();
    forward_data.delete();
    forward_first.delete();
    forward_exact.delete();
    passed_position = 0;
    out_valid_before = 0;
    open_sequence.delete();
    open_address.delete();
    open_last_cycle.delete();
    open_passed.delete();
    response_bytes = 0;
    responses.delete();
    response_cycles.delete();
    transmit_position = 0;
  endfunction

  bit trace = 0;

  initial begin
    trace = $test$plusargs("trace_ring");
    ring_rst_n = 1'b0;
    ring_in_valid = 1'b0;
    ring_in_data = 8'h00;
  end

  always @(negedge ring_clk) begin
    logic [8:0] entry;
    logic [7:0] sent;
    ring_cycle++;
    if (trace)
      $display("ring %0d: in %b %h out %b %h rst %b", ring_cycle, ring_in_valid, ring_in_data, ring_out_valid,
               ring_out_data, ring_rst_n);

    // Reset scheduling
    if (reset_request != 0) begin
      reset_cycles_left = reset_request;
      reset_request = 0;
      flush();
    end
    if (reset_at_cycle == ring_cycle) begin
      reset_cycles_left = reset_offset_length;
      reset_at_cycle = -1;
      flush();
    end

    if (reset_cycles_left > 0) begin
      reset_cycles_left--;
      in_reset = 1;
      ring_rst_n <= 1'b0;
      ring_in_valid <= 1'b0;
      ring_in_data <= 8'h00;
    end else begin
      ring_rst_n <= 1'b1;
      in_reset = 0;

      // Output side: bytes passed on, then own responses
      if (forward_cycle.size() != 0 &&
          ring_cycle > forward_cycle[0] + FORWARD_CYCLES + (forward_exact[0] ? 0 : HELD_CYCLES))
        fail($sformatf("passed byte %h not out %0d cycles after it arrived", forward_data[0],
                       ring_cycle - forward_cycle[0]));
      if (ring_out_valid === 1'b1) begin
        if (passed_position == 0 && response_bytes == 0 && out_valid_before)
          fail("frames on ring_out without an idle cycle between them");
        if (passed_position != 0) begin
          if (forward_cycle.size() == 0 || ring_out_data !== forward_data[0] ||
              ring_cycle - forward_cycle[0] != passed_delay)
            fail($sformatf("passed frame broken at byte %0d: got %h", passed_position, ring_out_data));
          void'(forward_cycle.pop_front());
          void'(forward_data.pop_front());
          void'(forward_first.pop_front());
          void'(forward_exact.pop_front());
          passed_position = (passed_position + 1) % 3;
        end else if (response_bytes == 0 && forward_cycle.size() != 0 && forward_first[0] &&
                     ring_cycle - forward_cycle[0] >= FORWARD_CYCLES && ring_out_data === forward_data[0]) begin
          passed_delay = ring_cycle - forward_cycle[0];
          if (passed_delay != FORWARD_CYCLES)
            frames_held++;
          void'(forward_cycle.pop_front());
          void'(forward_data.pop_front());
          void'(forward_first.pop_front());
          void'(forward_exact.pop_front());
          passed_position = 1;
        end else begin
          if (response_bytes == 0) begin
            bit found;
            found = 0;
            foreach (open_sequence[i])
              if (ring_is_response(ring_out_data) && open_sequence[i] == ring_sequence(ring_out_data))
                found = 1;
            if (!found)
              fail($sformatf("unexpected byte %h on ring_out", ring_out_data));
            response_first_cycle = ring_cycle;
          end else if (response_bytes == 1) begin
            // The address tells apart two open commands with one sequence bit
            response_match = -1;
            foreach (open_sequence[i])
              if (response_match < 0 && open_sequence[i] == ring_sequence(response[0]) &&
                  open_address[i] === ring_out_data)
                response_match = i;
            if (response_match < 0)
              fail($sformatf("response %h %h matches no open command", response[0], ring_out_data));
            if (response_first_cycle - open_last_cycle[response_match] > response_latency_worst)
              response_latency_worst = response_first_cycle - open_last_cycle[response_match];
            open_sequence.delete(response_match);
            open_address.delete(response_match);
            open_last_cycle.delete(response_match);
            open_passed.delete(response_match);
          end
          response[response_bytes] = ring_out_data;
          response_bytes++;
          may_hold = 1;
          if (response_bytes == 3) begin
            response_bytes = 0;
            responses.push_back({response[0], response[1], response[2]});
            response_cycles.push_back(response_first_cycle);
          end
        end
      end else begin
        if (ring_out_valid !== 1'b0)
          fail("ring_out_valid unknown");
        if (response_bytes != 0)
          fail("response frame broken");
        if (passed_position != 0)
          fail("passed frame broken by an idle cycle");
      end
      out_valid_before = (ring_out_valid === 1'b1);
      // Each frame passed on after the command may delay its response by 8
      if (open_last_cycle.size() != 0 &&
          ring_cycle - open_last_cycle[0] > RESPONSE_LIMIT + PASSED_DELAY * open_passed[0])
        fail($sformatf("no response within %0d ring cycles to the command for address %h, ended in ring cycle %0d",
                       RESPONSE_LIMIT + PASSED_DELAY * open_passed[0], open_address[0], open_last_cycle[0]));

      // Input side
      if (transmit.size() != 0 && !(hold_for_core_reset && !rst_n)) begin
        entry = transmit.pop_front();
        hold_for_core_reset = 0;
      end else
        entry = 9'h000;
      ring_in_valid <= entry[8];
      ring_in_data <= entry[7:0];

      // Passed frames may be held back from the node's own response until
      // the input has been quiet
      if (open_sequence.size() != 0 || response_bytes != 0 || (transmit_position != 0 && transmit_own)) begin
        may_hold = 1;
        quiet_run = 0;
      end else if (entry[8])
        quiet_run = 0;
      else if (quiet_run < QUIET_CYCLES)
        quiet_run++;
      if (quiet_run >= QUIET_CYCLES)
        may_hold = 0;

      if (entry[8]) begin
        sent = entry[7:0];
        if (transmit_position == 0) begin
          frame_start_cycle = ring_cycle;
          frame_byte0 = sent;
          transmit_own = !ring_is_response(sent) && ring_hop(sent) == 0;
          if (reset_offset >= 0) begin
            reset_at_cycle = ring_cycle + reset_offset;
            reset_offset = -1;
          end
          if (!transmit_own)
            sent = ring_forward_byte0(sent);
        end
        if (!transmit_own && transmit_position == 0)
          foreach (open_passed[i])
            open_passed[i]++;
        if (!transmit_own) begin
          forward_cycle.push_back(ring_cycle);
          forward_data.push_back(sent);
          forward_first.push_back(transmit_position == 0);
          forward_exact.push_back(!may_hold);
        end
        if (transmit_position == 1)
          frame_address = entry[7:0];
        transmit_position++;
        if (transmit_position == 3) begin
          transmit_position = 0;
          if (transmit_own) begin
            open_sequence.push_back(ring_sequence(frame_byte0));
            open_address.push_back(frame_address);
            open_last_cycle.push_back(ring_cycle);
            open_passed.push_back(0);
            last_command_cycle = ring_cycle;
            command_end_log.push_back(ring_cycle);
          end
        end
      end
    end
  end

  // ==========================================================================
  // Tasks for the test sequence
  // ==========================================================================

  // Queue one frame and the idle cycle after it
  task automatic send_frame(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2);
    transmit.push_back({1'b1, byte0});
    transmit.push_back({1'b1, byte1});
    transmit.push_back({1'b1, byte2});
    transmit.push_back(9'h000);
  endtask

  // Queue one frame and a chosen number of idle cycles after it
  task automatic send_frame_gap(input logic [7:0] byte0, input logic [7:0] byte1, input logic [7:0] byte2,
                                input int gap);
    if (gap < 1)
      fail("frames need an idle cycle between them");
    transmit.push_back({1'b1, byte0});
    transmit.push_back({1'b1, byte1});
    transmit.push_back({1'b1, byte2});
    repeat (gap) transmit.push_back(9'h000);
  endtask

  // Wait for the next response from the node
  task automatic wait_response(output logic [7:0] frame [3], output int first_cycle);
    logic [23:0] packed_frame;
    response_lost = 0;
    while (responses.size() == 0) begin
      @(negedge ring_clk);
      #0.1;
      if (response_lost)
        fail("response lost in a ring reset");
    end
    packed_frame = responses.pop_front();
    first_cycle = response_cycles.pop_front();
    frame[0] = packed_frame[23:16];
    frame[1] = packed_frame[15:8];
    frame[2] = packed_frame[7:0];
  endtask

  // Wait until every queued and passed-on byte is through
  task automatic wait_quiet();
    do begin
      @(negedge ring_clk);
      #0.1;
    end while (transmit.size() != 0 || forward_cycle.size() != 0 || transmit_position != 0 ||
               open_sequence.size() != 0 || response_bytes != 0);
  endtask

  // Ring reset from the next falling edge; returns once it has begun, so a
  // frame queued next goes out in the first cycle after it
  task automatic ring_reset(input int cycles);
    reset_request = cycles;
    do begin
      @(negedge ring_clk);
      #0.1;
    end while (!in_reset);
  endtask

  // Ring reset a number of cycles after the next frame's first byte; returns
  // once it has begun
  task automatic reset_during_next_frame(input int offset, input int cycles);
    reset_offset = offset;
    reset_offset_length = cycles;
  endtask

  task automatic wait_reset_begun();
    while (reset_offset >= 0 || reset_at_cycle >= 0) begin
      @(negedge ring_clk);
      #0.1;
    end
    if (!in_reset)
      fail("scheduled ring reset did not begin");
  endtask

  task automatic wait_reset_over();
    while (in_reset) begin
      @(negedge ring_clk);
      #0.1;
    end
  endtask

  // The next frame waits for the core reset to end
  task automatic hold_next_frame_for_core_reset();
    hold_for_core_reset = 1;
  endtask

  task automatic ring_cycles(input int cycles);
    repeat (cycles) @(negedge ring_clk);
    #0.1;
  endtask

endmodule
