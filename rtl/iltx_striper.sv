// ILTX striper
module iltx_striper
  import iltx_pkg::*;
#(
  parameter int LANES = 16
) (
  input  logic                   clk,
  input  logic                   rst_n,

  input  logic                   cfg_enable,

  input  logic                   frame_valid,
  output logic                   frame_ready,
  input  logic [511:0]           frame_data,
  input  logic [7:0]             frame_ctrl,
  input  logic                   framer_idle,

  output logic [LANES-1:0]       lane_wr_valid,
  output logic [LANES-1:0][63:0] lane_wr_data,
  output logic [LANES-1:0]       lane_wr_ctrl,
  input  logic [LANES-1:0][2:0]  lane_queue_count,
  input  logic [LANES-1:0]       lane_need,
  input  logic [LANES-1:0]       lane_room,
  input  logic [LANES-1:0]       lane_drained,
  output logic                   lane_run,
  output logic                   lane_drain,
  output logic                   lanes_stopped
);

  // Stripe geometry
  //
  // The stripe advances in groups of STEP lanes. A framer row fills 8 / STEP
  // groups, and constant idle words fill whole groups, so a row starts at a
  // multiple of STEP and the phase counts groups.
  function automatic int common_divisor(int first, int second);
    int a;
    int b;
    int rest;
    a = first;
    b = second;
    while (b != 0) begin
      rest = a % b;
      a = b;
      b = rest;
    end
    return a;
  endfunction

  localparam int STEP = common_divisor(4, LANES);
  localparam int PHASES = LANES / STEP;
  localparam int ADVANCE = 8 / STEP;
  localparam int PHASE_W = (PHASES > 2) ? $clog2(PHASES) : 1;

  function automatic int word_offset(int phase, int lane);
    return (lane - phase * STEP + LANES) % LANES;
  endfunction

  function automatic logic [PHASES-1:0][LANES-1:0] target_lanes();
    for (int phase = 0; phase < PHASES; phase++) begin
      for (int lane = 0; lane < LANES; lane++) begin
        target_lanes[phase][lane] = (word_offset(phase, lane) < 8);
      end
    end
  endfunction

  // A lane outside a phase's row takes the index of a phase that does use it
  function automatic logic [PHASES-1:0][LANES-1:0][2:0] word_select();
    for (int lane = 0; lane < LANES; lane++) begin
      int fallback;
      fallback = 0;
      for (int phase = PHASES - 1; phase >= 0; phase--) begin
        if (word_offset(phase, lane) < 8) begin
          fallback = word_offset(phase, lane);
        end
      end
      for (int phase = 0; phase < PHASES; phase++) begin
        if (word_offset(phase, lane) < 8) begin
          word_select[phase][lane] = 3'(word_offset(phase, lane));
        end else begin
          word_select[phase][lane] = 3'(fallback);
        end
      end
    end
  endfunction

  localparam logic [PHASES-1:0][LANES-1:0] TARGET = target_lanes();
  localparam logic [PHASES-1:0][LANES-1:0][2:0] WORD_SELECT = word_select();

  logic [PHASE_W-1:0] phase;
  logic               ready_q;
  logic               last_ctrl;

  // Stage state: running, draining after ENABLE falls, stopped
  logic running;
  logic draining;
  logic stripe_done;
  logic stop;

  assign frame_ready = ready_q;
  assign stripe_done = (phase == '0);
  assign stop = draining & framer_idle & stripe_done & (&lane_drained);

  // Choose the row: the framer's, or constant idle words when it has none
  logic [0:7][63:0] row_word;
  logic [7:0]       row_ctrl;

  always_comb begin
    for (int position = 0; position < 8; position++) begin
      row_word[position] = frame_valid ? frame_data[511 - 64 * position -: 64] : IDLE_WORD;
      row_ctrl[position] = frame_valid ? frame_ctrl[7 - position] : 1'b1;
    end
  end

  // Track lanes that have waited a cycle for a word
  logic [LANES-1:0] need_held;
  logic [LANES-1:0] lane_waiting;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      need_held <= '0;
    end else begin
      need_held <= lane_need;
    end
  end

  assign lane_waiting = lane_need & need_held;

  // Find the groups to fill, counted from the stripe position. A group is
  // filled once every lane of it needs a word. It is filled earlier, while
  // every lane of it has room, when one of its lanes has waited a cycle,
  // because a lane read in a phase of its own would otherwise wait for the
  // rest of its group and for the groups ahead of it, and be read empty.
  logic [PHASES-1:0]  group_fill;
  logic [ADVANCE-1:0] ahead_fill;
  logic [ADVANCE-1:0] fill_need;
  logic [ADVANCE-1:0] fill_drain;

  always_comb begin
    for (int group = 0; group < PHASES; group++) begin
      group_fill[group] = &lane_room[group * STEP +: STEP]
                        & (&lane_need[group * STEP +: STEP] | (|lane_waiting[group * STEP +: STEP]));
    end
    ahead_fill = '0;
    fill_drain = '0;
    for (int start = 0; start < PHASES; start++) begin
      if (int'(phase) == start) begin
        for (int offset = 0; offset < ADVANCE; offset++) begin
          ahead_fill[offset] = group_fill[(start + offset) % PHASES];
          fill_drain[offset] = (start + offset < PHASES);
        end
      end
    end
  end

  // Fill the leading groups in stripe order
  always_comb begin
    fill_need[0] = ahead_fill[0];
    for (int offset = 1; offset < ADVANCE; offset++) begin
      fill_need[offset] = fill_need[offset - 1] & ahead_fill[offset];
    end
  end

  // Decide the write
  logic [LANES-1:0]   target;
  logic [ADVANCE-1:0] fill;
  logic [LANES-1:0]   fill_lanes;
  logic               write_frame;
  logic               write_idle;

  assign target = TARGET[phase];
  assign fill = draining ? fill_drain : fill_need;
  assign write_frame = frame_valid & frame_ready;
  assign write_idle = !frame_valid & frame_ready & last_ctrl & (!draining | framer_idle & !stripe_done) & fill[0];

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      fill_lanes[lane] = 1'b0;
      for (int offset = 0; offset < ADVANCE; offset++) begin
        if (int'(WORD_SELECT[phase][lane]) / STEP == offset) begin
          fill_lanes[lane] = target[lane] & fill[offset];
        end
      end
    end
  end

  // Spread the row over its lanes
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      lane_wr_valid[lane] = write_frame & target[lane] | write_idle & fill_lanes[lane];
      lane_wr_data[lane] = row_word[WORD_SELECT[phase][lane]];
      lane_wr_ctrl[lane] = row_ctrl[WORD_SELECT[phase][lane]];
    end
  end

  // Advance the stripe by the groups written
  logic [PHASE_W-1:0] phase_next;
  logic [LANES-1:0]   target_next;
  logic [LANES-1:0]   room_next;
  logic [PHASE_W:0]   groups_written;
  logic [PHASE_W:0]   phase_sum;

  always_comb begin
    groups_written = '0;
    if (write_frame) begin
      groups_written = (PHASE_W + 1)'(ADVANCE);
    end else if (write_idle) begin
      for (int offset = 0; offset < ADVANCE; offset++) begin
        groups_written = groups_written + (PHASE_W + 1)'(fill[offset]);
      end
    end
    phase_sum = (PHASE_W + 1)'(phase) + groups_written;
    if (phase_sum >= (PHASE_W + 1)'(PHASES)) begin
      phase_next = PHASE_W'(phase_sum - (PHASE_W + 1)'(PHASES));
    end else begin
      phase_next = PHASE_W'(phase_sum);
    end
  end

  assign target_next = TARGET[phase_next];

  // Predict room from this cycle's writes alone, since a lane's read at the
  // coming edge is not known here, so that frame_ready can be a register.
  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      if (lane_wr_valid[lane]) begin
        room_next[lane] = (lane_queue_count[lane] < 3'(LANE_QUEUE_DEPTH - 1));
      end else begin
        room_next[lane] = (lane_queue_count[lane] < 3'(LANE_QUEUE_DEPTH));
      end
    end
  end

  // Take rows while running, and while draining until the stripe is whole
  logic accept_next;
  logic running_next;
  logic draining_next;

  always_comb begin
    running_next = running;
    draining_next = draining;
    if (!running) begin
      running_next = cfg_enable;
    end else if (cfg_enable) begin
      draining_next = 1'b0;
    end else if (stop) begin
      running_next = 1'b0;
      draining_next = 1'b0;
    end else begin
      draining_next = 1'b1;
    end
  end

  assign accept_next = running_next & !(draining_next & framer_idle & (phase_next == '0));

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      phase <= '0;
      ready_q <= 1'b0;
      last_ctrl <= 1'b1;
      running <= 1'b0;
      draining <= 1'b0;
    end else begin
      phase <= phase_next;
      ready_q <= accept_next & (&(room_next | ~target_next));
      running <= running_next;
      draining <= draining_next;
      if (write_frame) begin
        last_ctrl <= frame_ctrl[0];
      end
    end
  end

  assign lane_run = running;
  assign lane_drain = draining;
  assign lanes_stopped = !running;

endmodule
