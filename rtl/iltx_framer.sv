// ILTX framer
module iltx_framer
  import iltx_pkg::*;
(
  input  logic         clk,
  input  logic         rst_n,

  input  logic [3:0]   cfg_burst_short_words,

  input  logic         rd_valid,
  input  logic         row_valid,
  input  logic [511:0] row_data,
  input  logic [4:0]   row_channel,
  input  logic [3:0]   row_words,
  input  logic         row_burst_start,
  input  logic         row_burst_end,
  input  logic         row_start,
  input  logic         row_end,
  input  logic [6:0]   row_bytes,
  output logic         framer_credit,

  output logic         frame_valid,
  input  logic         frame_ready,
  output logic [511:0] frame_data,
  output logic [7:0]   frame_ctrl,
  output logic         framer_idle,

  output logic         stat_packet_sent,
  output logic         stat_burst_sent
);

  localparam logic [23:0] CRC_ONES = 24'hFF_FFFF;

  // CRC24 matrices
  //
  // A span's CRC is carried end-aligned: the register value that the span
  // would reach if zero words followed it to the end of the row. Every word
  // then adds a fixed term, and a control word at position p reads its CRC
  // back through the inverse of 64 * (7 - p) zero steps.

  function automatic logic [23:0] crc_forward(logic [23:0] state);
    return {state[22:0], 1'b0} ^ (state[23] ? CRC24_POLY : 24'h0);
  endfunction

  function automatic logic [23:0] crc_backward(logic [23:0] state);
    logic [23:0] unfolded;
    unfolded = state ^ (state[0] ? CRC24_POLY : 24'h0);
    return {state[0], unfolded[23:1]};
  endfunction

  // Row r holds the input bits that feed output bit r
  function automatic logic [7:0][23:0][63:0] word_term_masks();
    logic [23:0] state;
    logic [511:0][23:0] bit_term;
    state = CRC24_POLY;
    for (int steps = 0; steps < 512; steps++) begin
      bit_term[steps] = state;
      state = crc_forward(state);
    end
    for (int position = 0; position < 8; position++) begin
      for (int out_bit = 0; out_bit < 24; out_bit++) begin
        for (int in_bit = 0; in_bit < 64; in_bit++) begin
          word_term_masks[position][out_bit][in_bit] = bit_term[in_bit + 64 * (7 - position)][out_bit];
        end
      end
    end
  endfunction

  function automatic logic [23:0][23:0] row_advance_matrix();
    logic [23:0] state;
    for (int in_bit = 0; in_bit < 24; in_bit++) begin
      state = 24'h1 << in_bit;
      for (int steps = 0; steps < 512; steps++) begin
        state = crc_forward(state);
      end
      for (int out_bit = 0; out_bit < 24; out_bit++) begin
        row_advance_matrix[out_bit][in_bit] = state[out_bit];
      end
    end
  endfunction

  function automatic logic [7:0][23:0][23:0] align_matrices();
    logic [23:0] state;
    for (int in_bit = 0; in_bit < 24; in_bit++) begin
      state = 24'h1 << in_bit;
      for (int position = 7; position >= 0; position--) begin
        for (int out_bit = 0; out_bit < 24; out_bit++) begin
          align_matrices[position][out_bit][in_bit] = state[out_bit];
        end
        for (int steps = 0; steps < 64; steps++) begin
          state = crc_backward(state);
        end
      end
    end
  endfunction

  function automatic logic [7:0][23:0] span_start_terms();
    logic [23:0] state;
    state = CRC_ONES;
    for (int position = 7; position >= 0; position--) begin
      span_start_terms[position] = state;
      for (int steps = 0; steps < 64; steps++) begin
        state = crc_forward(state);
      end
    end
  endfunction

  localparam logic [7:0][23:0][63:0] WORD_TERM = word_term_masks();
  localparam logic [23:0][23:0] ROW_ADVANCE = row_advance_matrix();
  localparam logic [7:0][23:0][23:0] ALIGN = align_matrices();
  localparam logic [7:0][23:0] SPAN_START = span_start_terms();

  function automatic logic [23:0] multiply(logic [23:0][23:0] matrix, logic [23:0] vector);
    for (int out_bit = 0; out_bit < 24; out_bit++) begin
      multiply[out_bit] = ^(matrix[out_bit] & vector);
    end
  endfunction

  function automatic logic [63:0] control_word(logic burst, logic sop, logic [3:0] eop,
                                               logic [4:0] channel, logic [23:0] crc);
    return {1'b1, burst, sop, eop, 1'b0, 16'hFFFF, 3'b000, channel, 8'h00, crc};
  endfunction

  // Row fields kept beside the data
  typedef struct packed {
    logic [4:0] channel;
    logic [3:0] words;
    logic       burst_start;
    logic       burst_end;
    logic       packet_start;
    logic       packet_end;
    logic [2:0] last_bytes;
  } row_info_t;

  // Input buffer and bypass
  logic [FRAMER_CREDITS-1:0][511:0] buffer_data;
  row_info_t [FRAMER_CREDITS-1:0]   buffer_info;
  logic [2:0]                       buffer_count;
  logic                             buffer_empty;
  logic                             buffer_used;

  row_info_t    in_info;
  row_info_t    head_info;
  logic         head_valid;

  assign in_info.channel = row_channel;
  assign in_info.words = row_words;
  assign in_info.burst_start = row_burst_start;
  assign in_info.burst_end = row_burst_end;
  assign in_info.packet_start = row_start;
  assign in_info.packet_end = row_end;
  assign in_info.last_bytes = row_bytes[2:0];

  assign head_valid = row_valid | buffer_used;
  assign head_info = buffer_used ? buffer_info[0] : in_info;

  // Pipeline handshake
  logic s4_valid;
  logic s5_load;
  logic s4_free;

  assign s5_load = !frame_valid | frame_ready;
  assign s4_free = !s4_valid | s5_load;

  // Composer state
  logic [3:0]        carry_count;
  logic [0:7][63:0]  carry_word;
  logic              span_ended;
  logic [3:0]        span_eop;
  logic [2:0]        burst_word_after;
  logic [2:0]        short_gap;
  logic [2:0]        burst_word_pos;
  logic [3:0]        burst_word_start;

  // Choose what the next row holds
  logic carry_full;
  logic take;
  logic close_only;
  logic compose;

  assign carry_full = carry_count[3];
  assign take = s4_free & head_valid & !carry_full;
  assign close_only = s4_free & !head_valid & !carry_full & ((carry_count != 4'd0) | span_ended);
  assign compose = take | close_only | (s4_free & carry_full);
  assign framer_credit = take;

  // Place the burst control word and the data
  logic       new_burst;
  logic [3:0] data_start;
  logic [4:0] data_end;
  logic       fits;
  logic [3:0] head_eop;

  assign new_burst = head_info.burst_start;
  assign data_start = new_burst ? burst_word_start : carry_count;
  assign data_end = {1'b0, data_start} + {1'b0, head_info.words};
  assign fits = (data_end < 5'd8);
  assign head_eop = head_info.packet_end ? {1'b1, head_info.last_bytes} : 4'b0000;

  // Spans closed in this row
  //
  // The first span runs from the open span of earlier rows into the row's
  // first control word. The second is a new burst's own span, when that burst
  // also ends in this row. Any other control word closes a span of itself.
  logic       has_burst_word;
  logic       first_valid;
  logic [2:0] first_pos;
  logic [3:0] first_eop;
  logic       first_is_burst_word;
  logic       second_valid;
  logic [2:0] second_pos;
  logic       ends_ctrl;

  assign has_burst_word = take & new_burst;
  assign first_valid = close_only | has_burst_word | (take & fits);
  assign first_pos = (take & !new_burst) ? data_end[2:0] : carry_count[2:0];
  assign first_eop = (take & !new_burst) ? head_eop : span_eop;
  assign first_is_burst_word = (burst_word_pos == carry_count[2:0]);
  assign second_valid = has_burst_word & fits;
  assign second_pos = data_end[2:0];
  assign ends_ctrl = close_only | (take & (fits | data_start[3]));

  // Rotate the head row behind the carry and control words
  //
  // The head row is rotated by data_start, which is burst_word_start for a
  // new burst and carry_count otherwise, and comes from the bypass while
  // the buffer is empty. Both choices rest on late, wide selects: new_burst
  // waits for the scheduler's row_burst_start and buffer_used, and
  // buffer_empty steers all 512 bits. Each candidate row is therefore
  // rotated by each candidate start, from registers alone, and the late
  // selects pick among the four rotations in front of the CRC terms. The
  // result is the same rotation of the same row.
  function automatic logic [511:0] rotate_words(logic [511:0] row, logic [2:0] by);
    logic [511:0] by_one;
    logic [511:0] by_two;
    by_one = by[0] ? {row[63:0], row[511:64]} : row;
    by_two = by[1] ? {by_one[127:0], by_one[511:128]} : by_one;
    return by[2] ? {by_two[255:0], by_two[511:256]} : by_two;
  endfunction

  logic [511:0] bypass_at_burst;
  logic [511:0] bypass_at_carry;
  logic [511:0] buffer_at_burst;
  logic [511:0] buffer_at_carry;
  logic [511:0] bypass_rotated;
  logic [511:0] buffer_rotated;
  logic [511:0] rotated;

  assign bypass_at_burst = rotate_words(row_data, burst_word_start[2:0]);
  assign bypass_at_carry = rotate_words(row_data, carry_count[2:0]);
  assign buffer_at_burst = rotate_words(buffer_data[0], burst_word_start[2:0]);
  assign buffer_at_carry = rotate_words(buffer_data[0], carry_count[2:0]);
  assign bypass_rotated = new_burst ? bypass_at_burst : bypass_at_carry;
  assign buffer_rotated = new_burst ? buffer_at_burst : buffer_at_carry;
  assign rotated = buffer_empty ? bypass_rotated : buffer_rotated;

  // Burst control word CRC when it follows another control word
  logic [63:0] burst_word_alone;
  logic [23:0] burst_word_alone_crc;

  assign burst_word_alone = control_word(1'b1, head_info.packet_start, 4'b0000, head_info.channel, 24'h0);

  always_comb begin
    for (int out_bit = 0; out_bit < 24; out_bit++) begin
      burst_word_alone_crc[out_bit] = ~(^(burst_word_alone & WORD_TERM[7][out_bit]) ^ SPAN_START[6][out_bit]);
    end
  end

  // Compose the row
  logic [0:7][63:0] row_word;
  logic [7:0]       row_ctrl;
  logic [0:7][63:0] ctrl_word;
  logic [7:0]       is_carry;
  logic [7:0]       is_data;
  logic [7:0]       first_mark;
  logic [7:0]       second_mark;
  logic [7:0]       first_mask;
  logic [7:0]       second_mask;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      is_carry[position] = carry_full | (position < carry_count);
      is_data[position] = take & (position >= data_start) & (position < data_end);
      first_mark[position] = first_valid & (3'(position) == first_pos);
      second_mark[position] = second_valid & (3'(position) == second_pos);

      if (has_burst_word & (3'(position) == burst_word_pos)) begin
        ctrl_word[position] = control_word(1'b1, head_info.packet_start, first_is_burst_word ? span_eop : 4'b0000,
                                           head_info.channel, first_is_burst_word ? 24'h0 : burst_word_alone_crc);
      end else if (first_mark[position]) begin
        ctrl_word[position] = control_word(1'b0, 1'b0, first_eop, 5'd0, 24'h0);
      end else if (second_mark[position]) begin
        ctrl_word[position] = control_word(1'b0, 1'b0, head_eop, 5'd0, 24'h0);
      end else begin
        ctrl_word[position] = IDLE_WORD;
      end

      if (is_carry[position]) begin
        row_word[position] = carry_word[position];
      end else if (is_data[position]) begin
        row_word[position] = rotated[511 - 64 * position -: 64];
      end else begin
        row_word[position] = ctrl_word[position];
      end
      row_ctrl[7 - position] = !is_carry[position] & !is_data[position];

      first_mask[position] = !first_valid | (position <= first_pos);
      second_mask[position] = has_burst_word & (position > burst_word_pos) & (!fits | (position <= data_end));
    end
  end

  // Take the CRC24 terms one stage ahead
  //
  // The data terms are taken straight from the rotate and registered beside
  // the terms of the other words, and stage 5 picks between them inside its
  // masked sums, so the tree ends at a register. A carried word keeps the
  // term it got in the row before, at the same position. Control words enter
  // with their CRC field at 0, the only form that a closed span ever holds.
  logic [0:7][23:0] data_term;
  logic [0:7][23:0] ctrl_term;
  logic [0:7][23:0] carry_term;
  logic [0:7][23:0] other_term;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      for (int out_bit = 0; out_bit < 24; out_bit++) begin
        data_term[position][out_bit] = ^(rotated[511 - 64 * position -: 64] & WORD_TERM[position][out_bit]);
        ctrl_term[position][out_bit] = ^(ctrl_word[position][63:24] & WORD_TERM[position][out_bit][63:24]);
      end
      other_term[position] = is_carry[position] ? carry_term[position] : ctrl_term[position];
    end
  end

  // Stage 4 register
  logic [0:7][63:0] s4_word;
  logic [7:0]       s4_ctrl;
  logic [0:7][23:0] s4_data_term;
  logic [0:7][23:0] s4_other_term;
  logic [7:0]       s4_first_data;
  logic [7:0]       s4_second_data;
  logic [7:0]       s4_first_mark;
  logic [7:0]       s4_second_mark;
  logic [7:0]       s4_first_other;
  logic [7:0]       s4_second_other;
  logic [2:0]       s4_first_pos;
  logic [2:0]       s4_second_pos;
  logic [2:0]       s4_burst_word_pos;
  logic             s4_has_burst_word;
  logic             s4_ends_ctrl;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      s4_valid <= 1'b0;
    end else if (s4_free) begin
      s4_valid <= compose;
    end
  end

  always_ff @(posedge clk) begin
    if (s4_free & compose) begin
      s4_word <= row_word;
      s4_ctrl <= row_ctrl;
      s4_data_term <= data_term;
      s4_other_term <= other_term;
      s4_first_data <= first_mask & is_data;
      s4_second_data <= second_mask & is_data;
      s4_first_mark <= first_mark;
      s4_second_mark <= second_mark;
      s4_first_other <= first_mask & ~is_data;
      s4_second_other <= second_mask & ~is_data;
      s4_first_pos <= first_pos;
      s4_second_pos <= second_pos;
      s4_burst_word_pos <= burst_word_pos;
      s4_has_burst_word <= has_burst_word;
      s4_ends_ctrl <= ends_ctrl;
    end
  end

  // Update the composer state
  //
  // The burst control word position is kept as a register, worked out from
  // the next state, so that the rotate select waits only for the head row.
  logic [3:0] carry_count_next;
  logic [2:0] burst_word_after_next;
  logic [2:0] short_gap_next;
  logic [2:0] gap_room_next;
  logic [2:0] burst_word_pos_next;

  always_comb begin
    carry_count_next = carry_count;
    burst_word_after_next = burst_word_after;
    short_gap_next = short_gap;
    if (take) begin
      carry_count_next = (data_end > 5'd8) ? 4'(data_end - 5'd8) : 4'd0;
      burst_word_after_next = new_burst ? 3'd7 - burst_word_pos : 3'd7;
      if (new_burst) begin
        if (cfg_burst_short_words > 4'd8) begin
          short_gap_next = 3'd7;
        end else if (cfg_burst_short_words == 4'd0) begin
          short_gap_next = 3'd0;
        end else begin
          short_gap_next = 3'(cfg_burst_short_words - 4'd1);
        end
      end
    end else if (compose) begin
      carry_count_next = 4'd0;
      burst_word_after_next = 3'd7;
    end
    gap_room_next = (short_gap_next > burst_word_after_next) ? short_gap_next - burst_word_after_next : 3'd0;
    burst_word_pos_next = ({1'b0, gap_room_next} > carry_count_next) ? gap_room_next : carry_count_next[2:0];
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      carry_count <= 4'd0;
      span_ended <= 1'b0;
      span_eop <= 4'b0000;
      burst_word_after <= 3'd7;
      short_gap <= 3'd3;
      burst_word_pos <= 3'd0;
      burst_word_start <= 4'd1;
    end else begin
      carry_count <= carry_count_next;
      burst_word_after <= burst_word_after_next;
      short_gap <= short_gap_next;
      burst_word_pos <= burst_word_pos_next;
      burst_word_start <= {1'b0, burst_word_pos_next} + 4'd1;
      if (take) begin
        span_ended <= !fits & head_info.burst_end;
        span_eop <= fits ? 4'b0000 : head_eop;
      end else if (close_only) begin
        span_ended <= 1'b0;
        span_eop <= 4'b0000;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (take & (data_end > 5'd8)) begin
      carry_word <= rotated;
      carry_term <= data_term;
    end
  end

  // Shift the input buffer
  logic       pop;
  logic       push;
  logic [2:0] write_slot;

  assign pop = take & buffer_used;
  assign push = row_valid & !(take & !buffer_used);
  assign write_slot = buffer_count - {2'b00, pop};

  always_ff @(posedge clk) begin
    for (int slot = 0; slot < FRAMER_CREDITS; slot++) begin
      if (push & (write_slot == 3'(slot))) begin
        buffer_data[slot] <= row_data;
        buffer_info[slot] <= in_info;
      end else if (pop & (slot < FRAMER_CREDITS - 1)) begin
        buffer_data[slot] <= buffer_data[(slot + 1) % FRAMER_CREDITS];
        buffer_info[slot] <= buffer_info[(slot + 1) % FRAMER_CREDITS];
      end
    end
  end

  // Keep the buffer state in two registers of opposite sense. buffer_empty
  // selects the bypass for every bit of the head row, and buffer_used feeds
  // only the row fields that steer the rotate, so that this path does not
  // wait for the wide fanout of the other.
  logic [2:0] buffer_count_next;

  assign buffer_count_next = buffer_count + {2'b00, push} - {2'b00, pop};

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      buffer_count <= 3'd0;
      buffer_empty <= 1'b1;
      buffer_used <= 1'b0;
    end else begin
      buffer_count <= buffer_count_next;
      buffer_empty <= (buffer_count_next == 3'd0);
      buffer_used <= (buffer_count_next != 3'd0);
    end
  end

  // Close the CRC24 spans
  logic [23:0] crc_state;
  logic [23:0] first_sum;
  logic [23:0] second_sum;
  logic [23:0] first_end_aligned;
  logic [23:0] second_end_aligned;
  logic [23:0] first_crc;
  logic [23:0] second_crc;
  logic [23:0] crc_next;
  logic [0:7][63:0] closed_word;

  always_comb begin
    first_sum = 24'h0;
    second_sum = 24'h0;
    for (int position = 0; position < 8; position++) begin
      first_sum = first_sum ^ (s4_first_data[position] ? s4_data_term[position] : 24'h0)
                            ^ (s4_first_other[position] ? s4_other_term[position] : 24'h0);
      second_sum = second_sum ^ (s4_second_data[position] ? s4_data_term[position] : 24'h0)
                              ^ (s4_second_other[position] ? s4_other_term[position] : 24'h0);
    end
  end

  assign first_end_aligned = multiply(ROW_ADVANCE, crc_state) ^ first_sum;
  assign second_end_aligned = SPAN_START[s4_burst_word_pos] ^ second_sum;
  assign first_crc = ~multiply(ALIGN[s4_first_pos], first_end_aligned);
  assign second_crc = ~multiply(ALIGN[s4_second_pos], second_end_aligned);

  // Carry only the open span's state to the next row
  always_comb begin
    if (s4_ends_ctrl) begin
      crc_next = CRC_ONES;
    end else if (s4_has_burst_word) begin
      crc_next = second_end_aligned;
    end else begin
      crc_next = first_end_aligned;
    end
  end

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      closed_word[position] = s4_word[position];
      if (s4_first_mark[position]) begin
        closed_word[position][23:0] = first_crc;
      end else if (s4_second_mark[position]) begin
        closed_word[position][23:0] = second_crc;
      end
    end
  end

  // Stage 5 register, the row to the striper
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      frame_valid <= 1'b0;
      frame_ctrl <= 8'h00;
      crc_state <= CRC_ONES;
    end else if (s5_load) begin
      frame_valid <= s4_valid;
      if (s4_valid) begin
        frame_ctrl <= s4_ctrl;
        crc_state <= crc_next;
      end
    end
  end

  always_ff @(posedge clk) begin
    if (s5_load & s4_valid) begin
      frame_data <= closed_word;
    end
  end

  // Report when no row is on its way or held here, and no burst is open. A
  // read issued two cycles ago is in the tag pipeline of the scheduler.
  logic read_in_flight;
  logic burst_open;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_in_flight <= 1'b0;
      burst_open <= 1'b0;
    end else begin
      read_in_flight <= rd_valid;
      if (row_valid) begin
        burst_open <= !row_burst_end;
      end
    end
  end

  assign framer_idle = !rd_valid & !read_in_flight & !row_valid & !burst_open & buffer_empty
                     & (carry_count == 4'd0) & !span_ended & !s4_valid & !frame_valid;

  // Count packets and bursts
  logic [1:0] eop_count;
  logic [2:0] packets_due;
  logic [1:0] packets_pending;

  assign eop_count = {1'b0, compose & first_valid & first_eop[3]} + {1'b0, compose & second_valid & head_eop[3]};
  assign packets_due = {1'b0, packets_pending} + {1'b0, eop_count};

  // Two packets can end in one row, so the second pulse goes out a cycle later
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      packets_pending <= 2'd0;
      stat_packet_sent <= 1'b0;
      stat_burst_sent <= 1'b0;
    end else begin
      stat_packet_sent <= (packets_due != 3'd0);
      packets_pending <= (packets_due != 3'd0) ? 2'(packets_due - 3'd1) : 2'd0;
      stat_burst_sent <= compose & has_burst_word;
    end
  end

endmodule
