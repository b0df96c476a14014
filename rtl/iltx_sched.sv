// ILTX burst scheduler
module iltx_sched
  import iltx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,
  input  logic                test_mode,

  // Configuration and calendar
  input  logic                cfg_enable,
  input  logic [4:0]          cfg_burst_max_rows,
  input  logic [3:0]          cfg_burst_min_rows,
  input  logic [CHANNELS-1:0] xon,

  // Commit from the segment input
  input  logic                commit_valid,
  input  logic [4:0]          commit_channel,
  input  logic [3:0]          commit_row,
  input  logic                commit_end,
  input  logic [3:0]          commit_words,

  // Framer credit return
  input  logic                framer_credit,

  // Registered grant
  output logic                rd_valid,
  output logic [2:0]          rd_bank,
  output logic [5:0]          rd_addr,
  output logic [4:0]          rd_channel,
  output logic [3:0]          rd_row,

  // Bank of a grant that may continue the burst
  output logic                rd_next_valid,
  output logic [2:0]          rd_next_bank,

  // Row tag at the read register
  output logic                row_valid,
  output logic [4:0]          row_channel,
  output logic [3:0]          row_words,
  output logic                row_burst_start,
  output logic                row_burst_end
);

  localparam int PICK_BITS = 28;

  // Per-channel queue state
  logic [3:0]               head_q [CHANNELS];
  logic [4:0]               count_q [CHANNELS];
  logic [ROWS-1:0]          ends_q [CHANNELS];
  logic [ROWS-1:0][2:0]     words_q [CHANNELS];
  logic [CHANNELS-1:0]      armed_q;
  logic [CHANNELS-1:0]      eligible_q;
  logic [CHANNELS-1:0]      fill_q;

  // Per-channel values for the pick
  logic [CHANNELS-1:0]      commit_here;
  logic [CHANNELS-1:0]      issue_here;
  logic [4:0]               span_now [CHANNELS];
  logic [CHANNELS-1:0]      span_end_now;
  logic [2:0]               head_words_now [CHANNELS];
  logic [2:0]               head_bank [CHANNELS];
  logic [CHANNELS-1:0][PICK_BITS-1:0] pick_fields;

  // Settings, one cycle behind the registers
  logic [4:0]               max_q;
  logic [3:0]               min_q;
  logic [4:0]               sum_q;
  logic [4:0]               sum_now;

  // Round-robin
  logic [CHANNELS-1:0]      above_q;
  logic [CHANNELS-1:0]      eligible_above;
  logic [CHANNELS-1:0]      pick_above;
  logic [CHANNELS-1:0]      pick_any;
  logic [CHANNELS-1:0]      pick_held;
  logic                     held_any;
  logic [PICK_BITS-1:0]     held_fields;
  logic [CHANNELS-1:0]      commit_onehot;
  logic                     commit_joins;
  logic [CHANNELS-1:0]      commit_below;
  logic [CHANNELS-1:0]      commit_behind;
  logic                     commit_first;
  logic                     any_request;
  logic [CHANNELS-1:0]      pick;
  logic [4:0]               pick_channel;
  logic [CHANNELS-1:0]      past_pick;

  // Open burst
  logic                     burst_first_q;
  logic [4:0]               burst_left_q;
  logic [4:0]               burst_channel_q;
  logic [3:0]               burst_row_q;
  logic [4:0]               burst_span_q;
  logic                     burst_end_q;
  logic [4:0]               burst_max_q;
  logic [3:0]               burst_min_q;
  logic [4:0]               burst_sum_q;
  logic                     burst_two_q;
  logic [4:0]               burst_length;
  logic                     burst_single;
  logic [4:0]               left_now;
  logic                     more;

  // Issue
  logic [2:0]               credits_q;
  logic                     credit_ok;
  logic                     issue_continue;
  logic                     issue_new;
  logic                     issue;
  logic [4:0]               next_channel;
  logic [3:0]               next_row;
  logic [3:0]               pick_row;
  logic [3:0]               pick_row_next;
  logic [2:0]               pick_bank;
  logic [2:0]               pick_bank_next;
  logic [2:0]               burst_bank_q;
  logic [2:0]               next_bank;
  logic [4:0]               pick_span;
  logic                     pick_end;
  logic [2:0]               pick_words;
  logic [2:0]               next_words;

  // Tag pipeline
  logic                     tag_start_a;
  logic                     tag_end_a;
  logic [2:0]               tag_words_a;
  logic                     tag_valid_b;
  logic [4:0]               tag_channel_b;
  logic [2:0]               tag_words_b;
  logic                     tag_start_b;
  logic                     tag_end_b;

  // Set bit c when any bit below c is set, in log steps
  function automatic logic [CHANNELS-1:0] lower_any(input logic [CHANNELS-1:0] bits);
    logic [CHANNELS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < CHANNELS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  function automatic logic [ROWS-1:0] lower_rows(input logic [ROWS-1:0] bits);
    logic [ROWS-1:0] spread;
    spread = bits << 1;
    for (int step = 1; step < ROWS; step = step * 2) begin
      spread = spread | (spread << step);
    end
    return spread;
  endfunction

  // Index of a one-hot row vector, as OR trees
  function automatic logic [3:0] row_index(input logic [ROWS-1:0] onehot);
    logic [3:0]      index;
    logic [ROWS-1:0] column;
    for (int b = 0; b < 4; b++) begin
      for (int i = 0; i < ROWS; i++) begin
        column[i] = onehot[i] & 1'((i >> b) & 1);
      end
      index[b] = |column;
    end
    return index;
  endfunction

  // Fields of the one-hot channel, as AND-OR trees
  function automatic logic [PICK_BITS-1:0] select_fields(input logic [CHANNELS-1:0] onehot,
                                                         input logic [CHANNELS-1:0][PICK_BITS-1:0] fields);
    logic [PICK_BITS-1:0] result;
    logic [CHANNELS-1:0]  column;
    for (int b = 0; b < PICK_BITS; b++) begin
      for (int c = 0; c < CHANNELS; c++) begin
        column[c] = onehot[c] & fields[c][b];
      end
      result[b] = |column;
    end
    return result;
  endfunction

  // Sample the burst settings
  assign sum_now = cfg_burst_max_rows + {1'b0, cfg_burst_min_rows};

  always_ff @(posedge clk) begin
    max_q <= cfg_burst_max_rows;
    min_q <= cfg_burst_min_rows;
    sum_q <= sum_now;
  end

  // Channel state, pick inputs and next state
  for (genvar c = 0; c < CHANNELS; c++) begin : g_channel
    logic            any_end;
    logic            any_end_later;
    logic [ROWS-1:0] first_end;
    logic [ROWS-1:0] seen;
    logic [3:0]      first_index;
    logic [4:0]      count_stay;
    logic [4:0]      count_issue;
    logic            eligible_stay;
    logic            eligible_issue;
    logic            fill_stay;
    logic            fill_issue;
    (* keep *) logic eligible_next;
    logic            bank_enable;
    logic            bank_clk;
    logic [ROWS-1:0]      ends;
    logic [ROWS-1:0][2:0] words;

    assign commit_here[c] = commit_valid & (commit_channel == 5'(c));
    assign issue_here[c] = (issue_continue & (burst_channel_q == 5'(c))) | (issue_new & pick[c]);

    // Find the head packet's end row
    assign any_end = |ends_q[c];
    assign any_end_later = |ends_q[c][ROWS-1:1];

    assign seen = lower_rows(ends_q[c]);
    assign first_end = ends_q[c] & ~seen;
    assign first_index = row_index(first_end);

    // Burst inputs with the commit of this cycle
    assign span_now[c] = any_end ? {1'b0, first_index} + 5'd1 : count_q[c] + 5'd1;
    assign span_end_now[c] = any_end | (commit_here[c] & commit_end);
    assign head_words_now[c] = (count_q[c] == 5'd0) ? 3'(commit_words - 4'd1) : words_q[c][0];
    assign head_bank[c] = head_q[c][2:0] + 3'(c);
    assign pick_fields[c] = {5'(c), head_q[c], head_q[c] + 4'd1, head_bank[c], head_bank[c] + 3'd1, span_now[c], span_end_now[c], head_words_now[c]};

    // Work out the next count and eligibility both ways, so the late issue only selects
    assign count_stay = count_q[c] + 5'(commit_here[c]);
    assign count_issue = count_q[c] + 5'(commit_here[c]) - 5'd1;
    assign eligible_stay = (count_stay != 5'd0) & (any_end | (commit_here[c] & commit_end) | (count_stay >= sum_now));
    assign eligible_issue = (count_issue != 5'd0) & (any_end_later | (commit_here[c] & commit_end) | (count_issue >= sum_now));
    assign fill_stay = count_stay >= sum_now - 5'd1;
    assign fill_issue = count_issue >= sum_now - 5'd1;

    always_ff @(posedge clk) begin
      if (!rst_n) begin
        head_q[c] <= '0;
        count_q[c] <= '0;
        armed_q[c] <= 1'b0;
        fill_q[c] <= 1'b0;
      end else begin
        head_q[c] <= head_q[c] + 4'(issue_here[c]);
        count_q[c] <= issue_here[c] ? count_issue : count_stay;
        armed_q[c] <= cfg_enable & xon[c];
        fill_q[c] <= cfg_enable & xon[c] & (issue_here[c] ? fill_issue : fill_stay);
      end
    end

    // Apply the reset as a last AND behind a kept net. The next state loops
    // back through issue_new, and synthesis otherwise spread the reset over
    // that loop, where a four-state simulation left eligible_q unknown.
    assign eligible_next = issue_here[c] ? eligible_issue : eligible_stay;

    always_ff @(posedge clk) begin
      eligible_q[c] <= rst_n & cfg_enable & xon[c] & eligible_next;
    end

    // Shift the rows toward the head on issue, write the committed row behind them.
    // A row committed into an empty queue and issued at the same edge is not kept.
    assign bank_enable = commit_here[c] | issue_here[c] | !rst_n;

    iltx_clock_gate u_gate (
      .clk       (clk),
      .enable    (bank_enable),
      .test_mode (test_mode),
      .gated_clk (bank_clk)
    );

    always_ff @(posedge bank_clk) begin
      for (int i = 0; i < ROWS; i++) begin
        if (!rst_n) begin
          ends[i] <= 1'b0;
        end else if (issue_here[c]) begin
          if (commit_here[c] & (count_q[c] == 5'(i + 1))) begin
            ends[i] <= commit_end;
            words[i] <= 3'(commit_words - 4'd1);
          end else if (i == ROWS - 1) begin
            ends[i] <= 1'b0;
          end else begin
            ends[i] <= ends[i+1];
            words[i] <= words[i+1];
          end
        end else if (commit_here[c] & (count_q[c] == 5'(i))) begin
          ends[i] <= commit_end;
          words[i] <= 3'(commit_words - 4'd1);
        end
      end
    end

    assign ends_q[c] = ends;
    assign words_q[c] = words;
  end

  // Round-robin from the channel after the last burst, over the registered eligibility
  assign eligible_above = eligible_q & above_q;
  assign pick_above = eligible_above & ~lower_any(eligible_above);
  assign pick_any = eligible_q & ~lower_any(eligible_q);
  assign pick_held = (|eligible_above) ? pick_above : pick_any;
  assign held_any = |eligible_q;
  assign held_fields = select_fields(pick_held, pick_fields);

  // Add the channel that the commit of this cycle makes eligible. It wins when
  // no eligible channel comes before it in round-robin order, which keeps the
  // late commit a few gates from the grant registers instead of in front of
  // the 32-way search.
  assign commit_onehot = CHANNELS'(1) << commit_channel;
  assign commit_below = commit_onehot - 1'b1;
  assign commit_behind = above_q[commit_channel] ? (above_q & commit_below) : (above_q | commit_below);
  assign commit_joins = commit_valid & armed_q[commit_channel] & (commit_end | fill_q[commit_channel]);
  assign commit_first = commit_joins & !(|(eligible_q & commit_behind));
  assign any_request = held_any | commit_joins;

  assign pick = commit_first ? commit_onehot : pick_held;
  assign {pick_channel, pick_row, pick_row_next, pick_bank, pick_bank_next, pick_span, pick_end, pick_words} =
    commit_first ? pick_fields[commit_channel] : held_fields;

  // Mark the channels after the pick for the next round
  for (genvar c = 0; c < CHANNELS; c++) begin : g_past
    assign past_pick[c] = 5'(c) > pick_channel;
  end

  // Burst length, computed in the cycle after the grant
  always_comb begin
    if (burst_end_q & (burst_span_q <= burst_max_q)) begin
      burst_length = burst_span_q;
    end else if (burst_end_q & (burst_span_q <= burst_sum_q)) begin
      burst_length = burst_span_q - 5'd1 - {1'b0, burst_min_q};
    end else begin
      burst_length = burst_max_q;
    end
  end

  // Only a one-row packet end, or a three-row packet that the enhancement cuts
  // with BurstMax at two rows, gives a one-row burst. Decide it apart from the
  // full length because it gates the next issue.
  assign burst_single = burst_end_q & ((burst_span_q == 5'd1) | (burst_two_q & (burst_span_q == 5'd3)));
  assign left_now = burst_first_q ? burst_length - 5'd1 : burst_left_q;
  assign more = burst_first_q ? !burst_single : (burst_left_q != 5'd0);

  // Issue one row a cycle while a credit is held
  assign credit_ok = credits_q != 3'd0;
  assign issue_continue = more & credit_ok;
  assign issue_new = !more & credit_ok & any_request;
  assign issue = issue_continue | issue_new;

  // Flag a possible next row from the burst registers alone. The one-row
  // burst is left out of the test, which keeps it a gate or two deep.
  assign rd_next_valid = (burst_first_q | (burst_left_q != 5'd0)) & credit_ok;
  assign rd_next_bank = burst_bank_q;

  assign next_channel = issue_continue ? burst_channel_q : pick_channel;
  assign next_row = issue_continue ? burst_row_q : pick_row;
  assign next_bank = issue_continue ? burst_bank_q : pick_bank;
  assign next_words = issue_continue ? words_q[burst_channel_q][0] : pick_words;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      credits_q <= 3'(FRAMER_CREDITS);
      above_q <= '0;
      burst_first_q <= 1'b0;
      burst_left_q <= '0;
      rd_valid <= 1'b0;
    end else begin
      credits_q <= credits_q - 3'(issue) + 3'(framer_credit);
      if (issue_new) begin
        above_q <= past_pick;
      end
      burst_first_q <= issue_new;
      burst_left_q <= left_now - 5'(issue_continue);
      rd_valid <= issue;
    end
  end

  // Capture the burst at its start
  always_ff @(posedge clk) begin
    if (issue_new) begin
      burst_channel_q <= pick_channel;
      burst_span_q <= pick_span;
      burst_end_q <= pick_end;
      burst_max_q <= max_q;
      burst_min_q <= min_q;
      burst_sum_q <= sum_q;
      burst_two_q <= max_q == 5'd2;
    end
    if (issue) begin
      burst_row_q <= issue_continue ? burst_row_q + 4'd1 : pick_row_next;
    end
  end

  // Clear the next-read bank, which the segment input compares even while
  // rd_next_valid is low
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      burst_bank_q <= '0;
    end else if (issue) begin
      burst_bank_q <= issue_continue ? burst_bank_q + 3'd1 : pick_bank_next;
    end
  end

  // Registered grant
  always_ff @(posedge clk) begin
    if (issue) begin
      rd_channel <= next_channel;
      rd_row <= next_row;
      rd_bank <= next_bank;
      rd_addr <= {next_channel, next_row[3]};
      tag_start_a <= issue_new;
      tag_end_a <= issue_continue & (left_now == 5'd1);
      tag_words_a <= next_words;
    end
  end

  // Carry the tag to the read register
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      tag_valid_b <= 1'b0;
      row_valid <= 1'b0;
    end else begin
      tag_valid_b <= rd_valid;
      row_valid <= tag_valid_b;
    end
  end

  always_ff @(posedge clk) begin
    if (rd_valid) begin
      tag_channel_b <= rd_channel;
      tag_words_b <= tag_words_a;
      tag_start_b <= tag_start_a;
      tag_end_b <= tag_start_a ? burst_single : tag_end_a;
    end
    if (tag_valid_b) begin
      row_channel <= tag_channel_b;
      row_words <= {1'b0, tag_words_b} + 4'd1;
      row_burst_start <= tag_start_b;
      row_burst_end <= tag_end_b;
    end
  end

endmodule
