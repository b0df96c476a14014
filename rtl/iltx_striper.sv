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

  // Map the groups to their offsets from the stripe position
  logic [PHASES-1:0] ahead_need;
  logic [PHASES-1:0] ahead_room;

  always_comb begin
    ahead_need = '0;
    ahead_room = '0;
    for (int start = 0; start < PHASES; start++) begin
      if (int'(phase) == start) begin
        for (int offset = 0; offset < PHASES; offset++) begin
          ahead_need[offset] = |lane_need[((start + offset) % PHASES) * STEP +: STEP];
          ahead_room[offset] = &lane_room[((start + offset) % PHASES) * STEP +: STEP];
        end
      end
    end
  end

  // Reach every group up to the last one with a lane in need. A lane's words
  // follow the stripe, so the groups ahead of it take an idle word too.
  logic [PHASES-1:0] reach;
  logic [PHASES-1:0] room_ahead;

  always_comb begin
    logic beyond;
    logic open;
    beyond = 1'b0;
    for (int offset = PHASES - 1; offset >= 0; offset--) begin
      beyond = beyond | ahead_need[offset];
      reach[offset] = beyond;
    end
    open = 1'b1;
    for (int offset = 0; offset < PHASES; offset++) begin
      open = open & ahead_room[offset];
      room_ahead[offset] = open;
    end
  end

  // Place a row that opens a burst behind idle groups when a lane in need
  // lies beyond it, so that the row itself reaches that lane
  localparam int SHIFT_MAX = PHASES - ADVANCE;
  localparam int SHIFT_W = (SHIFT_MAX > 1) ? $clog2(SHIFT_MAX + 1) : 1;

  logic [SHIFT_W-1:0] shift;

  always_comb begin
    shift = '0;
    for (int count = 1; count <= SHIFT_MAX; count++) begin
      if (reach[ADVANCE + count - 1] && room_ahead[ADVANCE + count - 1]) begin
        shift = SHIFT_W'(count);
      end
    end
  end

  // Decide the writes
  logic               write_frame;
  logic               idle_open;
  logic [SHIFT_W-1:0] row_shift;
  logic [PHASES-1:0]  fill;

  assign write_frame = frame_valid & frame_ready;
  assign idle_open = last_ctrl & (!draining | framer_idle & !stripe_done);

  always_comb begin
    logic open_after;
    open_after = 1'b1;
    row_shift = '0;
    fill = '0;
    if (write_frame) begin
      if (last_ctrl && !draining) begin
        for (int offset = 0; offset < SHIFT_MAX; offset++) begin
          fill[offset] = (offset < int'(shift));
        end
        row_shift = shift;
      end else if (frame_ctrl[0] && !draining) begin
        open_after = 1'b1;
        for (int offset = ADVANCE; offset < PHASES; offset++) begin
          open_after = open_after & ahead_room[offset];
          fill[offset] = reach[offset] & open_after;
        end
      end
    end else if (idle_open && !frame_valid) begin
      for (int offset = 0; offset < PHASES; offset++) begin
        if (draining) begin
          fill[offset] = (int'(phase) + offset < PHASES) & room_ahead[offset];
        end else begin
          fill[offset] = reach[offset] & room_ahead[offset];
        end
      end
    end
  end

  // Spread the row over its lanes and idle words over the filled groups. The
  // word for each shift is chosen from the registered stripe position, and
  // the shift, which comes late from the lanes, picks among them last.
  logic [SHIFT_MAX:0][LANES-1:0]       shift_target;
  logic [SHIFT_MAX:0][LANES-1:0][63:0] shift_data;
  logic [SHIFT_MAX:0][LANES-1:0]       shift_ctrl;
  logic [LANES-1:0]                    row_lanes;
  logic [LANES-1:0]                    idle_lanes;

  always_comb begin
    shift_target = '0;
    shift_data = '0;
    shift_ctrl = '0;
    for (int count = 0; count <= SHIFT_MAX; count++) begin
      for (int start = 0; start < PHASES; start++) begin
        if (int'(phase) == start) begin
          for (int lane = 0; lane < LANES; lane++) begin
            shift_target[count][lane] = TARGET[(start + count) % PHASES][lane];
            shift_data[count][lane] = frame_data[511 - 64 * int'(WORD_SELECT[(start + count) % PHASES][lane]) -: 64];
            shift_ctrl[count][lane] = frame_ctrl[7 - int'(WORD_SELECT[(start + count) % PHASES][lane])];
          end
        end
      end
    end
  end

  always_comb begin
    for (int lane = 0; lane < LANES; lane++) begin
      row_lanes[lane] = write_frame & shift_target[row_shift][lane];
      idle_lanes[lane] = 1'b0;
      for (int start = 0; start < PHASES; start++) begin
        if (int'(phase) == start) begin
          idle_lanes[lane] = fill[(lane / STEP - start + PHASES) % PHASES];
        end
      end
      lane_wr_valid[lane] = row_lanes[lane] | idle_lanes[lane];
      if (row_lanes[lane]) begin
        lane_wr_data[lane] = shift_data[row_shift][lane];
        lane_wr_ctrl[lane] = shift_ctrl[row_shift][lane];
      end else begin
        lane_wr_data[lane] = IDLE_WORD;
        lane_wr_ctrl[lane] = 1'b1;
      end
    end
  end

  // Advance the stripe by the groups written
  logic [PHASE_W-1:0] phase_next;
  logic [LANES-1:0]   target_next;
  logic [LANES-1:0]   room_next;
  logic [PHASE_W:0]   groups_written;
  logic [PHASE_W:0]   phase_sum;

  always_comb begin
    groups_written = write_frame ? (PHASE_W + 1)'(ADVANCE) : '0;
    for (int offset = 0; offset < PHASES; offset++) begin
      groups_written = groups_written + (PHASE_W + 1)'(fill[offset]);
    end
    phase_sum = (PHASE_W + 1)'(phase) + groups_written;
    if (phase_sum >= (PHASE_W + 1)'(PHASES)) begin
      phase_next = PHASE_W'(phase_sum - (PHASE_W + 1)'(PHASES));
    end else begin
      phase_next = PHASE_W'(phase_sum);
    end
  end

  assign target_next = TARGET[phase_next];

  // Predict room from this cycle's writes alone, since a lane's load at the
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
