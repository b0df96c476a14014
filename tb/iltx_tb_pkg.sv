// ILTX testbench functions
package iltx_tb_pkg;

  // A build for another lane count than the design's 12 defines ILTX_LANES
`ifdef ILTX_LANES
  localparam int LANES = `ILTX_LANES;
`else
  localparam int LANES = 12;
`endif
  localparam int CHANNELS = 32;

  // Interlaken words
  localparam logic [63:0] SYNC_WORD = 64'h78F6_78F6_78F6_78F6;
  localparam logic [63:0] SKIP_WORD = 64'h1E1E_1E1E_1E1E_1E1E;
  localparam logic [63:0] IDLE_WORD = 64'h80FF_FF00_0066_39BC;
  localparam logic [5:0] STATE_TAG = 6'b001010;
  localparam logic [5:0] DIAG_TAG = 6'b011001;
  localparam logic [57:0] SCRAMBLER_SEED = 58'h2AA_AAAA_AAAA_AAAA;
  localparam logic [23:0] CRC24_POLY = 24'h328B63;
  localparam logic [31:0] CRC32_POLY = 32'h1EDC6F41;

  // Register addresses
  localparam logic [11:0] ADDR_ID = 12'h000;
  localparam logic [11:0] ADDR_CONTROL = 12'h004;
  localparam logic [11:0] ADDR_STATUS = 12'h008;
  localparam logic [11:0] ADDR_BURST_MAX = 12'h010;
  localparam logic [11:0] ADDR_BURST_SHORT = 12'h014;
  localparam logic [11:0] ADDR_BURST_MIN = 12'h018;
  localparam logic [11:0] ADDR_AFULL_ROWS = 12'h01C;
  localparam logic [11:0] ADDR_METAFRAME_LENGTH = 12'h020;
  localparam logic [11:0] ADDR_DIAG_STATUS = 12'h024;
  localparam logic [11:0] ADDR_XON = 12'h030;
  localparam logic [11:0] ADDR_AFULL = 12'h034;
  localparam logic [11:0] ADDR_SEG_COUNT = 12'h040;
  localparam logic [11:0] ADDR_PACKET_COUNT = 12'h044;
  localparam logic [11:0] ADDR_BURST_COUNT = 12'h048;
  localparam logic [11:0] ADDR_ERROR_COUNT = 12'h04C;
  localparam logic [31:0] ID_VALUE = 32'h494C_5458;

  // CRC registers, bit 63 first, no init or final inversion here
  function automatic logic [23:0] crc24_word(logic [23:0] state, logic [63:0] word);
    for (int index = 63; index >= 0; index--) begin
      logic feedback;
      feedback = state[23] ^ word[index];
      state = {state[22:0], 1'b0};
      if (feedback)
        state = state ^ CRC24_POLY;
    end
    return state;
  endfunction

  function automatic logic [31:0] crc32_word(logic [31:0] state, logic [63:0] word);
    for (int index = 63; index >= 0; index--) begin
      logic feedback;
      feedback = state[31] ^ word[index];
      state = {state[30:0], 1'b0};
      if (feedback)
        state = state ^ CRC32_POLY;
    end
    return state;
  endfunction

  // Additive scrambler x^58 + x^39 + 1, 64 steps a word
  function automatic logic [63:0] scramble_word(inout logic [57:0] state, input logic [63:0] word);
    logic [63:0] result;
    for (int index = 63; index >= 0; index--) begin
      logic key;
      key = state[57] ^ state[38];
      result[index] = word[index] ^ key;
      state = {state[56:0], key};
    end
    return result;
  endfunction

  // Disparity of a 67-bit word formed with bit 66 at 0
  function automatic int word_disparity(logic [1:0] framing, logic [63:0] payload);
    return 2 * ($countones(framing) + $countones(payload)) - 67;
  endfunction

  // Packet contents, the same mix as the reference model
  function automatic logic [63:0] content_word(int unsigned packet_id, int unsigned index);
    logic [63:0] z;
    z = ({32'd0, packet_id} << 20) + {32'd0, index} + 64'h9E37_79B9_7F4A_7C15;
    z = (z ^ (z >> 30)) * 64'hBF58_476D_1CE4_E5B9;
    z = (z ^ (z >> 27)) * 64'h94D0_49BB_1331_11EB;
    return z ^ (z >> 31);
  endfunction

  function automatic logic [63:0] byte_mask(int unsigned valid_bytes);
    return valid_bytes >= 8 ? '1 : ~(64'hFFFF_FFFF_FFFF_FFFF >> (8 * valid_bytes));
  endfunction

  // Register refusal rules
  function automatic bit write_refused(logic [11:0] address, logic [31:0] value, int unsigned burst_max,
                                       int unsigned burst_min, int unsigned afull_rows, bit enabled);
    longint unsigned new_max;
    longint unsigned new_min;
    longint unsigned new_afull;
    longint unsigned wide;
    wide = {32'd0, value};
    if (address == ADDR_METAFRAME_LENGTH || address == ADDR_DIAG_STATUS)
      return enabled;
    new_max = burst_max;
    new_min = burst_min;
    new_afull = afull_rows;
    case (address)
      ADDR_BURST_MAX: begin
        if (wide % 64 != 0 || wide < 128 || wide > 960)
          return 1;
        new_max = wide;
      end
      ADDR_BURST_SHORT:
        return wide % 8 != 0 || wide < 32 || wide > 64;
      ADDR_BURST_MIN: begin
        if (wide % 64 != 0 || wide < 64 || wide > new_max / 2)
          return 1;
        new_min = wide;
      end
      ADDR_AFULL_ROWS: begin
        if (wide > 16)
          return 1;
        new_afull = wide;
      end
      default:
        return 0;
    endcase
    if (new_max + new_min > 1024 || new_min > new_max / 2)
      return 1;
    return new_afull + (new_max + new_min) / 64 > 17;
  endfunction

endpackage
