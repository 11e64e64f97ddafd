// ============================================================================
// mcr_model_pkg.sv   Reference model of Brezice-MCR
// ============================================================================

`timescale 1ns/1ps

package mcr_model_pkg;

  // Sizes
  localparam int FLIT_BITS    = 128;
  localparam int GROUPS       = 64;
  localparam int PORTS        = 64;
  localparam int COLUMNS      = 8;
  localparam int TILES        = 8;
  localparam int VCS          = 4;
  localparam int SLOTS_PER_VC = 3;
  localparam int CREDIT_INIT  = 8;
  localparam int COLUMN_DEPTH = 8;
  localparam int CODE_BITS    = 137;
  localparam int MAX_UNGRANTED = 4;

  typedef logic [127:0] flit_t;
  typedef logic [63:0]  bitmap_t;
  typedef logic [5:0]   port_t;

  // One branch of a split
  typedef struct packed {
    port_t   port;
    bitmap_t subset;
  } branch_t;

  // ==========================================================================
  // Header
  // ==========================================================================

  // CRC-16 over header bits 111:0
  function automatic logic [15:0] crc16(input logic [111:0] message);
    logic [15:0] crc;
    logic        feedback;
    crc = 16'hFFFF;
    for (int i = 111; i >= 0; i--) begin
      feedback = crc[15] ^ message[i];
      crc = {crc[14:0], 1'b0};
      if (feedback)
        crc = crc ^ 16'h1021;
    end
    return crc;
  endfunction

  // Header fields
  function automatic bitmap_t header_bitmap(input flit_t header);
    return header[63:0];
  endfunction

  function automatic int header_length(input flit_t header);
    return int'(header[65:64]);
  endfunction

  function automatic logic [45:0] header_fields(input flit_t header);
    return header[111:66];
  endfunction

  // Header with its CRC field recomputed
  function automatic flit_t header_seal(input flit_t header);
    flit_t sealed;
    sealed = header;
    sealed[127:112] = crc16(header[111:0]);
    return sealed;
  endfunction

  // New header with a correct CRC
  function automatic flit_t make_header(input bitmap_t bitmap, input int length, input logic [45:0] fields);
    flit_t header;
    header = '0;
    header[63:0]   = bitmap;
    header[65:64]  = length[1:0];
    header[111:66] = fields;
    return header_seal(header);
  endfunction

  function automatic bit header_crc_ok(input flit_t header);
    return header[127:112] == crc16(header[111:0]);
  endfunction

  // Link register check
  typedef enum int {
    HEADER_GOOD         = 0,
    HEADER_CRC_ERROR    = 1,
    HEADER_FORMAT_ERROR = 2
  } header_check_t;

  // A header with a bad CRC counts as a CRC error whatever its other fields hold
  function automatic header_check_t header_check(input flit_t header);
    if (!header_crc_ok(header))
      return HEADER_CRC_ERROR;
    if (header[63:0] == '0 || header[65:64] == 2'd0)
      return HEADER_FORMAT_ERROR;
    return HEADER_GOOD;
  endfunction

  // Branch header rewrite
  function automatic flit_t header_rewrite(input flit_t header, input bitmap_t subset);
    flit_t branch_header;
    branch_header = header;
    branch_header[63:0] = subset;
    return header_seal(branch_header);
  endfunction

  // ==========================================================================
  // Ports
  // ==========================================================================

  function automatic int port_column(input int port);
    return (port >> 3) & 7;
  endfunction

  function automatic int port_in_column(input int port);
    return port & 7;
  endfunction

  function automatic bit vc_is_escape(input int vc);
    return vc >= 2;
  endfunction

  // ==========================================================================
  // Register map
  // ==========================================================================

  // Tile registers
  localparam logic [7:0] REG_MINIMAL_BASE   = 8'h00;
  localparam logic [7:0] REG_ESCAPE_BASE    = 8'h40;
  localparam logic [7:0] REG_CRC_ERRORS     = 8'h80;
  localparam logic [7:0] REG_FORMAT_ERRORS  = 8'h81;
  localparam logic [7:0] REG_CORRECTED      = 8'h82;
  localparam logic [7:0] REG_UNCORRECTABLE  = 8'h83;
  localparam logic [7:0] REG_INJECT_CONTROL = 8'h84;
  localparam logic [7:0] REG_INJECT_BIT_A   = 8'h85;
  localparam logic [7:0] REG_INJECT_BIT_B   = 8'h86;

  // Agent registers
  localparam logic [7:0] AGENT_IDENTIFIER   = 8'h00;
  localparam logic [7:0] AGENT_OVERFLOW     = 8'h01;
  localparam logic [7:0] AGENT_REQUEST_ERROR = 8'h02;
  localparam logic [7:0] AGENT_TIMEOUTS     = 8'h03;
  localparam logic [7:0] AGENT_ID_VALUE     = 8'h4D;

  // Injection control bits
  localparam int INJECT_SINGLE = 0;
  localparam int INJECT_DOUBLE = 1;

  // Stored error class of one codeword
  typedef enum int {
    STORED_CLEAN         = 0,
    STORED_CORRECTABLE   = 1,
    STORED_UNCORRECTABLE = 2
  } stored_error_t;

  // Error left by an injection of bits A and B. Bit numbers above 136 flip
  // nothing. A double injection with A equal to B has no defined outcome, so
  // callers must keep the two bits apart.
  function automatic stored_error_t injection_effect(input int control, input int bit_a, input int bit_b);
    int flips;
    flips = 0;
    if (control[INJECT_DOUBLE]) begin
      if (bit_a < CODE_BITS)
        flips++;
      if (bit_b < CODE_BITS)
        flips++;
    end else if (control[INJECT_SINGLE]) begin
      if (bit_a < CODE_BITS)
        flips++;
    end
    if (flips >= 2)
      return STORED_UNCORRECTABLE;
    if (flips == 1)
      return STORED_CORRECTABLE;
    return STORED_CLEAN;
  endfunction

  function automatic logic [7:0] saturating_add(input logic [7:0] count, input int amount);
    int sum;
    sum = int'(count) + amount;
    return (sum > 255) ? 8'd255 : sum[7:0];
  endfunction

  // ==========================================================================
  // Route table and tile registers
  // ==========================================================================

  class mcr_tile_registers;
    port_t      minimal [GROUPS];
    port_t      escape  [GROUPS];
    logic [7:0] crc_errors;
    logic [7:0] format_errors;
    logic [7:0] corrected;
    logic [7:0] uncorrectable;
    logic [7:0] inject_control;
    logic [7:0] inject_bit_a;
    logic [7:0] inject_bit_b;

    function new();
      reset();
    endfunction

    // Core reset values
    function void reset();
      for (int g = 0; g < GROUPS; g++) begin
        minimal[g] = port_t'(g);
        escape[g]  = port_t'(g);
      end
      crc_errors     = '0;
      format_errors  = '0;
      corrected      = '0;
      uncorrectable  = '0;
      inject_control = '0;
      inject_bit_a   = '0;
      inject_bit_b   = '0;
    endfunction

    // Port of a group for a VC
    function port_t route(input int group, input int vc);
      return vc_is_escape(vc) ? escape[group] : minimal[group];
    endfunction

    // Register read
    function logic [7:0] read(input logic [7:0] address);
      if (address < 8'h40)
        return {2'b00, minimal[address[5:0]]};
      if (address < 8'h80)
        return {2'b00, escape[address[5:0]]};
      case (address)
        REG_CRC_ERRORS:     return crc_errors;
        REG_FORMAT_ERRORS:  return format_errors;
        REG_CORRECTED:      return corrected;
        REG_UNCORRECTABLE:  return uncorrectable;
        REG_INJECT_CONTROL: return inject_control;
        REG_INJECT_BIT_A:   return inject_bit_a;
        REG_INJECT_BIT_B:   return inject_bit_b;
        default:            return 8'h00;
      endcase
    endfunction

    // Register write, returns the value after the access. Writing 1 to both
    // injection bits arms a double injection, and the value then read back
    // is not specified beyond bit 1.
    function logic [7:0] write(input logic [7:0] address, input logic [7:0] data);
      if (address < 8'h40)
        minimal[address[5:0]] = data[5:0];
      else if (address < 8'h80)
        escape[address[5:0]] = data[5:0];
      else
        case (address)
          REG_CRC_ERRORS:     crc_errors    = '0;
          REG_FORMAT_ERRORS:  format_errors = '0;
          REG_CORRECTED:      corrected     = '0;
          REG_UNCORRECTABLE:  uncorrectable = '0;
          REG_INJECT_CONTROL: inject_control = {6'b0, data[1:0]};
          REG_INJECT_BIT_A:   inject_bit_a  = data;
          REG_INJECT_BIT_B:   inject_bit_b  = data;
          default: ;
        endcase
      return read(address);
    endfunction

    // Error class of the next written codeword, disarming the injection
    function stored_error_t take_injection();
      stored_error_t effect;
      effect = injection_effect(int'(inject_control), int'(inject_bit_a), int'(inject_bit_b));
      inject_control = '0;
      return effect;
    endfunction

    // Counter events
    function void count_header(input header_check_t check);
      if (check == HEADER_CRC_ERROR)
        crc_errors = saturating_add(crc_errors, 1);
      else if (check == HEADER_FORMAT_ERROR)
        format_errors = saturating_add(format_errors, 1);
    endfunction

    function void count_reads(input stored_error_t error, input int reads);
      if (error == STORED_CORRECTABLE)
        corrected = saturating_add(corrected, reads);
      else if (error == STORED_UNCORRECTABLE)
        uncorrectable = saturating_add(uncorrectable, reads);
    endfunction
  endclass

  // ==========================================================================
  // Column store
  // ==========================================================================

  localparam int STORE_SLOTS     = 8;
  localparam int STORE_BITS      = 131;
  localparam int STORE_DATA_BITS = 128;
  localparam int STORE_TAG_BITS  = 5;

  typedef logic [STORE_BITS-1:0]     store_flit_t;
  typedef logic [STORE_TAG_BITS-1:0] store_tag_t;

  // What the output register did at an edge
  typedef enum int {
    STORE_OUTPUT_RESET,
    STORE_OUTPUT_LOAD,
    STORE_OUTPUT_IDLE,
    STORE_OUTPUT_NOTHING
  } store_output_t;

  // Eight slots and eight tags, the read multiplexer and the output
  // register. A slot is unknown until it is written or a core reset edge
  // loads it. The register's data bits and its side bits (130:128) are
  // tracked apart, because a reset edge clears only the side bits.
  class mcr_column_store_model;
    store_flit_t   slot      [STORE_SLOTS];
    bit            known     [STORE_SLOTS];
    store_tag_t    tag       [STORE_SLOTS];
    bit            tag_known [STORE_SLOTS];
    store_flit_t   out_flit;
    bit            out_data_known;
    bit            out_side_known;
    store_tag_t    out_tag;
    bit            out_tag_known;

    // Last edge
    store_output_t last_output;
    bit            last_from_slot;
    int            last_read;

    function new();
      forget();
    endfunction

    function void forget();
      for (int i = 0; i < STORE_SLOTS; i++) begin
        slot[i]      = '0;
        known[i]     = 0;
        tag[i]       = '0;
        tag_known[i] = 0;
      end
      out_flit       = '0;
      out_data_known = 0;
      out_side_known = 0;
      out_tag        = '0;
      out_tag_known  = 0;
      last_output    = STORE_OUTPUT_IDLE;
      last_from_slot = 0;
      last_read      = 0;
    endfunction

    // Read value of a cycle, from the slots before the edge
    function bit read_known(input logic [2:0] fifo_read, input logic fifo_empty);
      return fifo_empty || known[fifo_read];
    endfunction

    function store_flit_t read_value(input logic [2:0] fifo_read, input logic fifo_empty,
                                     input store_flit_t fifo_in);
      return fifo_empty ? fifo_in : slot[fifo_read];
    endfunction

    // One rising edge of clk. While the core domain is in reset every slot
    // takes fifo_in and every tag 0, whatever the write inputs are, and the
    // register takes the read value's data bits with the rest at 0.
    function void clock_edge(input bit in_reset, input logic [7:0] fifo_write, input store_flit_t fifo_in,
                             input logic [2:0] fifo_read, input logic fifo_empty, input logic fifo_load,
                             input logic [7:0] fifo_tag_write, input store_tag_t fifo_tag_in);
      store_flit_t value;
      bit          value_known;

      value = read_value(fifo_read, fifo_empty, fifo_in);
      value_known = read_known(fifo_read, fifo_empty);
      last_from_slot = !fifo_empty;
      last_read = int'(fifo_read);

      // Output register
      if (in_reset) begin
        out_flit = {3'b000, value[STORE_DATA_BITS-1:0]};
        out_data_known = value_known;
        out_side_known = 1;
        out_tag = '0;
        out_tag_known = 1;
        last_output = STORE_OUTPUT_RESET;
      end else if (!fifo_load)
        last_output = STORE_OUTPUT_IDLE;
      else if (fifo_empty && fifo_write == '0)
        last_output = STORE_OUTPUT_NOTHING;
      else begin
        out_flit = value;
        out_data_known = value_known;
        out_side_known = value_known;
        out_tag = tag[fifo_read];
        out_tag_known = tag_known[fifo_read];
        last_output = STORE_OUTPUT_LOAD;
      end

      // Slots and tags
      for (int i = 0; i < STORE_SLOTS; i++) begin
        if (in_reset || fifo_write[i]) begin
          slot[i]  = fifo_in;
          known[i] = 1;
        end
        if (in_reset) begin
          tag[i]       = '0;
          tag_known[i] = 1;
        end else if (fifo_tag_write[i]) begin
          tag[i]       = fifo_tag_in;
          tag_known[i] = 1;
        end
      end
    endfunction

    // Bits of fifo_out that the model knows
    function store_flit_t output_known();
      store_flit_t mask;
      mask = '0;
      if (out_data_known)
        mask[STORE_DATA_BITS-1:0] = '1;
      if (out_side_known)
        mask[STORE_BITS-1:STORE_DATA_BITS] = '1;
      return mask;
    endfunction
  endclass

  // ==========================================================================
  // Split rule
  // ==========================================================================

  // Branches of a bitmap in split order
  function automatic void split(input bitmap_t bitmap, input mcr_tile_registers registers, input int vc,
                                output branch_t branches [$]);
    bitmap_t pending;
    bitmap_t subset;
    port_t   port;
    int      lowest;
    branches = {};
    pending = bitmap;
    while (pending != '0) begin
      lowest = 0;
      while (!pending[lowest])
        lowest++;
      port = registers.route(lowest, vc);
      subset = '0;
      for (int g = 0; g < GROUPS; g++)
        if (pending[g] && registers.route(g, vc) == port)
          subset[g] = 1'b1;
      pending = pending & ~subset;
      branches.push_back('{port: port, subset: subset});
    end
  endfunction

  // ==========================================================================
  // Ring frames
  // ==========================================================================

  localparam int RING_DONE      = 0;
  localparam int RING_NOT_READY = 1;
  localparam int RING_BUSY      = 2;
  localparam int RING_ERROR     = 3;

  // Command byte 0
  function automatic logic [7:0] ring_command_byte0(input bit sequence_bit, input bit write, input int hop);
    return {1'b0, sequence_bit, write, hop[4:0]};
  endfunction

  function automatic bit ring_is_response(input logic [7:0] byte0);
    return byte0[7];
  endfunction

  function automatic bit ring_sequence(input logic [7:0] byte0);
    return byte0[6];
  endfunction

  function automatic bit ring_is_write(input logic [7:0] byte0);
    return byte0[5];
  endfunction

  function automatic int ring_hop(input logic [7:0] byte0);
    return int'(byte0[4:0]);
  endfunction

  function automatic int ring_status(input logic [7:0] byte0);
    return int'(byte0[5:4]);
  endfunction

  function automatic int ring_node(input logic [7:0] byte0);
    return int'(byte0[3:0]);
  endfunction

  // Response byte 0
  function automatic logic [7:0] ring_response_byte0(input bit sequence_bit, input int status, input int node);
    return {1'b1, sequence_bit, status[1:0], node[3:0]};
  endfunction

  // Byte 0 as a node passes it on: a command's hop count is lowered by one
  function automatic logic [7:0] ring_forward_byte0(input logic [7:0] byte0);
    if (byte0[7])
      return byte0;
    return {byte0[7:5], byte0[4:0] - 5'd1};
  endfunction

endpackage
