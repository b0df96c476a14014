// ILTX lane
module iltx_lane
  import iltx_pkg::*;
#(
  parameter int LANE_INDEX = 0
) (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        port_rst_n,
  input  logic        test_mode,

  input  logic        run,
  input  logic        drain,
  input  logic [12:0] cfg_metaframe_len,
  input  logic [1:0]  cfg_diag_status,

  input  logic        wr_valid,
  input  logic [63:0] wr_data,
  input  logic        wr_ctrl,
  output logic [2:0]  queue_count,
  output logic        need,
  output logic        room,
  output logic        drained,

  output logic [66:0] lane_data,
  output logic        lane_valid,
  input  logic        lane_ready
);

  localparam logic [57:0] SCRAMBLER_SEED = 58'h2AA_AAAA_AAAA_AAAA ^ 58'(LANE_INDEX);

  // Scrambler key of one word, bit 63 first
  function automatic logic [63:0] scrambler_key(input logic [57:0] state);
    logic [57:0] shift;
    logic [63:0] key;
    shift = state;
    for (int step = 0; step < 64; step++) begin
      key[63 - step] = shift[57] ^ shift[38];
      shift = {shift[56:0], key[63 - step]};
    end
    return key;
  endfunction

  // CRC32 over one word, bit 63 first
  function automatic logic [31:0] crc32_word(input logic [31:0] crc, input logic [63:0] word);
    logic [31:0] next;
    logic feedback;
    next = crc;
    for (int bit_index = 63; bit_index >= 0; bit_index--) begin
      feedback = next[31] ^ word[bit_index];
      next = {next[30:0], 1'b0} ^ (CRC32_POLY & {32{feedback}});
    end
    return next;
  endfunction

  // Count the ones of a quarter word in a carry-save tree: full adders
  // reduce every bit weight to two bits, then one short add
  function automatic logic [4:0] count_ones(input logic [15:0] quarter);
    logic [15:0] column [5];
    int          height [5];
    logic [15:0] reduced;
    int          reduced_height;
    logic        a;
    logic        b;
    logic        c;
    logic [4:0]  first;
    logic [4:0]  second;
    for (int weight = 0; weight < 5; weight++) begin
      column[weight] = '0;
      height[weight] = 0;
    end
    column[0] = quarter;
    height[0] = 16;
    for (int weight = 0; weight < 4; weight++) begin
      while (height[weight] > 2) begin
        reduced = '0;
        reduced_height = 0;
        for (int index = 0; index < height[weight]; index += 3) begin
          if (index + 2 < height[weight]) begin
            a = column[weight][index];
            b = column[weight][index + 1];
            c = column[weight][index + 2];
            reduced[reduced_height] = a ^ b ^ c;
            column[weight + 1][height[weight + 1]] = (a & b) | (a & c) | (b & c);
            height[weight + 1]++;
            reduced_height++;
          end else begin
            for (int rest = index; rest < height[weight]; rest++) begin
              reduced[reduced_height] = column[weight][rest];
              reduced_height++;
            end
          end
        end
        column[weight] = reduced;
        height[weight] = reduced_height;
      end
    end
    for (int weight = 0; weight < 5; weight++) begin
      first[weight] = column[weight][0];
      second[weight] = column[weight][1];
    end
    return first + second;
  endfunction

  // Build the CRC update as one XOR mask a bit over {word, state}, so that
  // synthesis sees balanced trees and not 64 chained steps
  function automatic logic [32 * 96 - 1:0] crc_update_masks();
    logic [32 * 96 - 1:0] masks;
    logic [31:0] column;
    masks = '0;
    for (int state_bit = 0; state_bit < 32; state_bit++) begin
      column = crc32_word(32'd1 << state_bit, 64'd0);
      for (int row = 0; row < 32; row++) begin
        masks[96 * row + state_bit] = column[row];
      end
    end
    for (int word_bit = 0; word_bit < 64; word_bit++) begin
      column = crc32_word(crc32_word(32'd0, 64'd1 << word_bit), 64'd0);
      for (int row = 0; row < 32; row++) begin
        masks[96 * row + 32 + word_bit] = column[row];
      end
    end
    return masks;
  endfunction

  // The CRC register holds the state advanced over one zero word, so the
  // diagnostic word closes it with an XOR of constants and no matrix.
  localparam logic [31:0] CRC_START = crc32_word(32'hFFFF_FFFF, 64'd0);
  localparam logic [32 * 96 - 1:0] CRC_UPDATE = crc_update_masks();

  // Ungated run history
  logic run_seen;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      run_seen <= 1'b0;
    end else begin
      run_seen <= run;
    end
  end

  // Gate the pipeline while stopped, open for one edge after the stop to
  // load the start state and throughout reset
  logic gate_enable;
  logic gated_clk;

  assign gate_enable = run | run_seen | ~rst_n;

  iltx_clock_gate u_clock_gate (
    .clk       (clk),
    .enable    (gate_enable),
    .test_mode (test_mode),
    .gated_clk (gated_clk)
  );

  // Queue storage and write side
  logic [63:0] queue_data [LANE_QUEUE_DEPTH];
  logic        queue_ctrl [LANE_QUEUE_DEPTH];
  logic [2:0]  write_pointer;
  logic [2:0]  read_pointer;

  // Check that the striper writes only into a queue with room
  always_ff @(posedge clk) begin
    if (rst_n && wr_valid) begin
      assert (queue_count < 3'(LANE_QUEUE_DEPTH));
    end
  end

  // Write the queue
  always_ff @(posedge clk) begin
    if (wr_valid) begin
      queue_data[write_pointer[1:0]] <= wr_data;
      queue_ctrl[write_pointer[1:0]] <= wr_ctrl;
    end
  end

  // Advance the write pointer
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      write_pointer <= '0;
    end else begin
      write_pointer <= write_pointer + 3'(wr_valid);
    end
  end

  // Metaframe position and stage control
  logic        running;
  logic        slot_sync;
  logic        slot_state;
  logic        slot_skip;
  logic        slot_payload;
  logic        slot_diag;
  logic [12:0] position;
  logic        last_payload;
  logic        queue_empty;
  logic        load;
  logic        advance;

  logic        scrambled_valid;
  logic        scrambled_control;
  logic [63:0] scrambled_data;
  logic [4:0]  scrambled_ones [4];

  logic        skid_valid;

  // While draining, a metaframe word is loaded only ahead of a queued word,
  // so that the lane falls silent once its last queued word is sent
  assign running = rst_n & run;
  assign queue_empty = write_pointer == read_pointer;
  assign last_payload = position == cfg_metaframe_len - 13'd2;
  assign advance = scrambled_valid & ~skid_valid;
  assign load = (~scrambled_valid | advance) & ~((slot_payload | drain) & queue_empty);

  // A one-hot copy of the read pointer selects the head, so that no decode
  // precedes the scrambler
  logic [3:0] read_select;

  always_ff @(posedge gated_clk) begin
    if (!rst_n) begin
      read_pointer <= '0;
      read_select <= 4'b0001;
    end else if (load && slot_payload) begin
      read_pointer <= read_pointer + 3'd1;
      read_select <= {read_select[2:0], read_select[3]};
    end
  end

  // Select the word for this metaframe position
  logic [57:0] scrambler;
  logic [31:0] crc_shifted;
  logic [63:0] queue_head;
  logic        queue_head_ctrl;
  logic [63:0] diag_body;
  logic [31:0] diag_crc;
  logic [63:0] frame_word;
  logic [63:0] crc_word;
  logic [63:0] key;
  logic [63:0] scrambled_next;

  always_comb begin
    queue_head = '0;
    queue_head_ctrl = 1'b0;
    for (int entry = 0; entry < LANE_QUEUE_DEPTH; entry++) begin
      queue_head = queue_head | ({64{read_select[entry]}} & queue_data[entry]);
      queue_head_ctrl = queue_head_ctrl | (read_select[entry] & queue_ctrl[entry]);
    end
  end
  assign diag_body = {DIAGNOSTIC_TAG, 24'd0, cfg_diag_status, 32'd0};
  assign diag_crc = ~(crc_shifted ^ crc32_word(32'd0, diag_body));

  assign frame_word = ({64{slot_sync}} & SYNC_WORD)
                    | ({64{slot_state}} & {SCRAMBLER_STATE_TAG, scrambler})
                    | ({64{slot_skip}} & SKIP_WORD)
                    | ({64{slot_payload}} & queue_head)
                    | ({64{slot_diag}} & {diag_body[63:32], diag_crc});

  assign crc_word = ({64{slot_sync}} & SYNC_WORD)
                  | ({64{slot_state}} & {SCRAMBLER_STATE_TAG, 58'd0})
                  | ({64{slot_skip}} & SKIP_WORD)
                  | ({64{slot_payload}} & queue_head);

  // Advance the CRC over the unscrambled word
  logic [31:0] crc_next;

  for (genvar row = 0; row < 32; row++) begin : g_crc
    assign crc_next[row] = ^({crc_word, crc_shifted} & CRC_UPDATE[96 * row +: 96]);
  end

  // Scramble all but the sync and scrambler state words
  assign key = scrambler_key(scrambler);
  assign scrambled_next = frame_word ^ (key & {64{~(slot_sync | slot_state)}});

  // Advance position, scrambler and CRC with every word
  always_ff @(posedge gated_clk) begin
    if (!running) begin
      slot_sync <= 1'b1;
      slot_state <= 1'b0;
      slot_skip <= 1'b0;
      slot_payload <= 1'b0;
      slot_diag <= 1'b0;
      position <= '0;
      scrambler <= SCRAMBLER_SEED;
      crc_shifted <= CRC_START;
    end else if (load) begin
      slot_sync <= slot_diag;
      slot_state <= slot_sync;
      slot_skip <= slot_state;
      slot_payload <= slot_skip | (slot_payload & ~last_payload);
      slot_diag <= slot_payload & last_payload;
      position <= slot_diag ? 13'd0 : position + 13'd1;
      scrambler <= key[57:0];
      crc_shifted <= slot_diag ? CRC_START : crc_next;
    end
  end

  // Scramble stage
  always_ff @(posedge gated_clk) begin
    if (!running) begin
      scrambled_valid <= 1'b0;
    end else if (load) begin
      scrambled_valid <= 1'b1;
    end else if (advance) begin
      scrambled_valid <= 1'b0;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (load) begin
      scrambled_control <= ~slot_payload | queue_head_ctrl;
      scrambled_data <= scrambled_next;
      for (int quarter = 0; quarter < 4; quarter++) begin
        scrambled_ones[quarter] <= count_ones(scrambled_next[16 * quarter +: 16]);
      end
    end
  end

  // Sum the quarter counts ahead of the disparity loop. The scramble stage
  // keeps four counts because a full 64-bit count after the queue select and
  // the scrambler does not fit the cycle at SS.
  logic [6:0] ones_low;
  logic [6:0] ones_high;
  logic [6:0] ones;
  logic       word_positive;

  assign ones_low = 7'(scrambled_ones[0]) + 7'(scrambled_ones[1]);
  assign ones_high = 7'(scrambled_ones[2]) + 7'(scrambled_ones[3]);
  assign ones = ones_low + ones_high;
  assign word_positive = ones > 7'd32;

  // Running disparity and inversion. A word of n ones has the disparity
  // 2n - 65, so both candidate sums start from the register plus or minus 65.
  logic signed [7:0] disparity;
  logic [7:0]        disparity_plus;
  logic [7:0]        disparity_minus;
  logic              invert;
  logic [66:0]       encoded;

  assign disparity_plus = disparity + 8'd65;
  assign disparity_minus = disparity - 8'd65;
  assign invert = (disparity != 8'sd0) & (disparity[7] != word_positive);
  assign encoded = {invert, scrambled_control ? FRAME_CONTROL : FRAME_DATA, scrambled_data ^ {64{invert}}};

  always_ff @(posedge gated_clk) begin
    if (!running) begin
      disparity <= 8'sd0;
    end else if (advance) begin
      disparity <= invert ? disparity_plus - {ones, 1'b0} : disparity_minus + {ones, 1'b0};
    end
  end

  // Output stage with a skid entry. lane_ready reaches only this stage, so
  // every earlier stage advances on registered state.
  logic        out_valid;
  logic [66:0] skid_data;
  logic        take;
  logic        out_free;

  assign lane_valid = out_valid;
  assign take = lane_valid & lane_ready;
  assign out_free = ~out_valid | take;

  always_ff @(posedge gated_clk) begin
    if (!running) begin
      skid_valid <= 1'b0;
    end else begin
      skid_valid <= (skid_valid | advance) & ~out_free;
    end
  end

  // Clear the port register one edge before the rest of the lane in a reset
  always_ff @(posedge gated_clk) begin
    if (!port_rst_n || !running) begin
      out_valid <= 1'b0;
    end else if (out_free) begin
      out_valid <= skid_valid | advance;
    end
  end

  always_ff @(posedge gated_clk) begin
    if (out_free) begin
      lane_data <= skid_valid ? skid_data : encoded;
    end
    if (advance && !out_free) begin
      skid_data <= encoded;
    end
  end

  // Note the take at each edge
  logic took;

  always_ff @(posedge gated_clk) begin
    if (!running) begin
      took <= 1'b0;
    end else begin
      took <= take;
    end
  end

  // Ask for a word at the last edge that still feeds the line rate. A word
  // written at edge e can be taken at e + 3 at the earliest, and two reads at
  // the line rate are at least five cycles apart, so a lane that holds one
  // word must be written within two edges of the take that left it there.
  logic [1:0] staged;
  logic [2:0] held;

  assign queue_count = write_pointer - read_pointer;
  assign staged = 2'(scrambled_valid) + 2'(out_valid) + 2'(skid_valid);
  assign held = queue_count + 3'(staged);

  // Register the word count and the room from the next state, so that need
  // and room leave the lane from flip-flops. The striper's path from them
  // back to every lane's queue data is the longest in the block.
  logic [2:0] write_pointer_next;
  logic [2:0] read_pointer_next;
  logic       scrambled_next_valid;
  logic       skid_next_valid;
  logic       out_next_valid;
  logic [2:0] queue_count_next;
  logic [2:0] held_next;
  logic [2:0] held_q;
  logic       room_q;

  assign write_pointer_next = !rst_n ? 3'd0 : write_pointer + 3'(wr_valid);
  assign read_pointer_next = !rst_n ? 3'd0 : read_pointer + 3'(load && slot_payload);
  assign scrambled_next_valid = running & (load | scrambled_valid & ~advance);
  assign skid_next_valid = running & (skid_valid | advance) & ~out_free;
  assign out_next_valid = port_rst_n & running & (out_free ? (skid_valid | advance) : out_valid);
  assign queue_count_next = write_pointer_next - read_pointer_next;
  assign held_next = queue_count_next + 3'(scrambled_next_valid) + 3'(skid_next_valid) + 3'(out_next_valid);

  always_ff @(posedge clk) begin
    held_q <= held_next;
    room_q <= queue_count_next < 3'(LANE_QUEUE_DEPTH);
  end

  // Check the registered copies against the state they mirror
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (held_q == held);
      assert (room_q == (queue_count < 3'(LANE_QUEUE_DEPTH)));
    end
  end

  assign need = (held_q == 3'd0) || (held_q == 3'd1 && !took);
  assign room = room_q;
  assign drained = (queue_count == 3'd0) && (staged == 2'd0);

endmodule
