// ILTX top-level testbench
module iltx_tb;
  import iltx_tb_pkg::*;

  localparam int MAX_PACKETS = 1 << 16;
  localparam int MAX_CUT_LINES = 256;
  localparam longint NEVER = 64'h7FFF_FFFF_FFFF_FFFF;

  // Run selection
  string test_name = "workload";
  string cases_dir = "tests/cases";
  real core_period_ns = 0.941;
  real core_high_ns;
  real core_low_ns;
  longint watchdog_cycles = 40000;

  // Clocks, resets and test pins
  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic scan_en = 1'b0;
  logic test_mode = 1'b0;
  logic [23:0] scan_in = '0;
  logic [23:0] scan_out;

  // Segment bus
  logic seg_valid = 1'b0;
  logic seg_ready;
  logic [511:0] seg_data = '0;
  logic [4:0] seg_channel = '0;
  logic seg_start = 1'b0;
  logic seg_end = 1'b0;
  logic [5:0] seg_empty = '0;
  logic [31:0] seg_afull;

  // Lanes
  logic [LANES-1:0][66:0] lane_data;
  logic [LANES-1:0] lane_valid;
  logic [LANES-1:0] lane_ready = '0;

  // Pass-through, calendar, register port
  logic [575:0] rxp_in_data = '0;
  logic [575:0] rxp_out_data;
  logic fc_valid = 1'b0;
  logic [31:0] fc_xon = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic reg_ack;
  logic [31:0] reg_rdata;

`ifdef ILTX_LANES
  iltx #(.LANES(LANES)) dut (.*);
`else
  iltx dut (.*);
`endif

  // Progress and failures
  longint cycle = 0;
  longint rx_cycle = 0;
  int error_count = 0;
  int errors_printed = 0;
  int order_failures_total = 0;

  // A self-check of the bench collects its failures here instead
  bit capture_failures = 1'b0;
  int captured_count = 0;
  string captured_message = "";

  function automatic void fail(string message);
    if (capture_failures) begin
      captured_count++;
      captured_message = message;
      return;
    end
    error_count++;
    if (errors_printed < 40) begin
      errors_printed++;
      $display("ERROR %s cycle %0d: %s", test_name, cycle, message);
    end
  endfunction

  function automatic void finish_run();
    if (port_edge_changes != 0)
      $display("%s: %0d port changes away from a rising clock edge", test_name, port_edge_changes);
    if (error_count == 0) begin
      $display("%s: done at cycle %0d, no errors", test_name, cycle);
      $display("BENCH PASS");
    end else begin
      $display("%s: %0d errors, stopped at cycle %0d", test_name, error_count, cycle);
      if (order_failures_total != 0)
        $display("%s: %0d of the errors are round-robin order failures", test_name, order_failures_total);
      $display("BENCH FAIL");
    end
    $finish;
  endfunction

  function automatic bit has_text(string text, string part);
    for (int index = 0; index + part.len() <= text.len(); index++)
      if (text.substr(index, index + part.len() - 1) == part)
        return 1'b1;
    return 1'b0;
  endfunction

  // Pseudo-random numbers, own generator so that every simulator agrees
  longint unsigned random_state = 64'h2545_F491_4F6C_DD1D;

  function automatic int unsigned random32();
    random_state ^= random_state >> 12;
    random_state ^= random_state << 25;
    random_state ^= random_state >> 27;
    return 32'((random_state * 64'h2545_F491_4F6C_DD1D) >> 32);
  endfunction

  function automatic int unsigned random_below(int unsigned limit);
    return random32() % limit;
  endfunction

  // Clocks, with the time of each rising edge kept for the port checks
  realtime core_rise_time = 0;
  realtime reg_rise_time = 0;

  initial begin
    int seed;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("period_ns=%f", core_period_ns))
      core_period_ns = 0.941;
    if ($value$plusargs("seed=%d", seed))
      random_state ^= 64'(seed) * 64'h9E37_79B9_7F4A_7C15;
    void'($value$plusargs("cases=%s", cases_dir));
    core_high_ns = $floor(core_period_ns * 500.0) / 1000.0;
    core_low_ns = $floor(core_period_ns * 1000.0 + 0.5) / 1000.0 - core_high_ns;
    #0.5;
    forever begin
      core_rise_time = $realtime;
      core_clk = 1'b1;
      #(core_high_ns);
      core_clk = 1'b0;
      #(core_low_ns);
    end
  end

  initial begin
    #0.217;
    forever begin
      rx_clk = 1'b1;
      #0.5;
      rx_clk = 1'b0;
      #0.5;
    end
  end

  initial begin
    #3.1;
    forever begin
      reg_rise_time = $realtime;
      reg_clk = 1'b1;
      #5.0;
      reg_clk = 1'b0;
      #5.0;
    end
  end

  // Packets
  int unsigned packet_length [MAX_PACKETS];
  longint packet_accept [MAX_PACKETS];
  longint packet_first_present [MAX_PACKETS];
  bit packet_collided [MAX_PACKETS];
  int packet_first_lane [MAX_PACKETS];
  int packet_cut_line [MAX_PACKETS];
  int next_packet = 1;

  function automatic int new_packet(int channel, int unsigned length);
    int id;
    id = next_packet;
    next_packet = next_packet + 1 < MAX_PACKETS ? next_packet + 1 : 1;
    packet_length[id] = length;
    packet_accept[id] = -1;
    packet_first_present[id] = -1;
    packet_collided[id] = 1'b0;
    packet_first_lane[id] = -1;
    packet_cut_line[id] = -1;
    return id;
  endfunction

  // Configuration shadow, with the previous value kept while a write lands
  int unsigned cfg_burst_max = 256;
  int unsigned cfg_burst_min = 64;
  int unsigned cfg_burst_short = 32;
  int unsigned cfg_afull_rows = 2;
  int unsigned cfg_metaframe = 2048;
  int unsigned cfg_diag = 3;
  bit cfg_enable = 1'b0;
  int unsigned old_burst_max = 256;
  int unsigned old_burst_min = 64;
  int unsigned old_burst_short = 32;
  longint old_until = -1;
  bit status_refused = 1'b0;
  bit status_seg_error = 1'b0;
  bit lane_stage_stopped = 1'b1;

  function automatic void config_defaults();
    cfg_burst_max = 256;
    cfg_burst_min = 64;
    cfg_burst_short = 32;
    cfg_afull_rows = 2;
    cfg_metaframe = 2048;
    cfg_diag = 3;
    cfg_enable = 1'b0;
    lane_stage_stopped = 1'b1;
    old_until = -1;
    status_refused = 1'b0;
    status_seg_error = 1'b0;
  endfunction

  function automatic bit note_write(logic [11:0] address, logic [31:0] value);
    bit refused;
    refused = write_refused(address, value, cfg_burst_max, cfg_burst_min, cfg_afull_rows,
                            cfg_enable || !lane_stage_stopped);
    if (refused) begin
      status_refused = 1'b1;
      return 1'b1;
    end
    if (address inside {ADDR_BURST_MAX, ADDR_BURST_MIN, ADDR_BURST_SHORT}) begin
      old_burst_max = cfg_burst_max;
      old_burst_min = cfg_burst_min;
      old_burst_short = cfg_burst_short;
      old_until = NEVER;
    end
    case (address)
      ADDR_CONTROL: begin
        cfg_enable = value[0];
        if (value[0])
          lane_stage_stopped = 1'b0;
      end
      ADDR_STATUS: begin
        if (value[0])
          status_seg_error = 1'b0;
        if (value[1])
          status_refused = 1'b0;
      end
      ADDR_BURST_MAX: cfg_burst_max = value;
      ADDR_BURST_MIN: cfg_burst_min = value;
      ADDR_BURST_SHORT: cfg_burst_short = value;
      ADDR_AFULL_ROWS: cfg_afull_rows = value;
      ADDR_METAFRAME_LENGTH: cfg_metaframe = value;
      ADDR_DIAG_STATUS: cfg_diag = value[1:0];
      default: ;
    endcase
    return 1'b0;
  endfunction

  function automatic bit old_config_open();
    return cycle <= old_until;
  endfunction

  // Segment driver
  int tx_queue [CHANNELS][$];
  int tx_packet [CHANNELS];
  int unsigned tx_offset [CHANNELS];
  bit tx_fill [CHANNELS];
  bit tx_obey_afull = 1'b1;
  bit tx_afull_now = 1'b0;
  bit tx_whole_packets = 1'b0;
  int unsigned tx_gap_percent = 0;
  int tx_size_mode = 0;
  int unsigned tx_fixed_length = 64;
  int tx_last_channel = CHANNELS - 1;
  int tx_end_pause = 0;
  int pause_left = 0;
  bit tx_paused [CHANNELS];
  int inject_queue [$];
  logic [31:0] afull_seen = '0;
  bit offer_active = 1'b0;
  int offer_packet = 0;
  int offer_error = 0;
  longint segments_accepted = 0;
  longint errors_injected = 0;
  longint lost_packets = 0;
  longint last_accept_cycle = -1;

  function automatic int unsigned pick_length(int mode);
    case (mode)
      // Multiples of 64 from 256 to 2048 bytes
      0: return 64 * (4 + random_below(29));
      // Anything up to 1,500 bytes, short ones favoured
      1: return random_below(4) == 0 ? 1 + random_below(64) : 1 + random_below(1500);
      // Multi-burst packets
      2: return 300 + random_below(2700);
      // Two segments
      3: return 128;
      // One segment
      4: return 64;
      // One length for every packet
      5: return tx_fixed_length;
      default: return 1 + random_below(9216);
    endcase
  endfunction

  function automatic bit channel_open(int channel);
    return tx_packet[channel] != 0 && tx_offset[channel] != 0;
  endfunction

  function automatic bit channel_has_work(int channel);
    return tx_packet[channel] != 0 || tx_queue[channel].size() != 0 || tx_fill[channel];
  endfunction

  function automatic void offer_bad_segment();
    int kind;
    int channel;
    int start;
    kind = inject_queue[0];
    start = random_below(CHANNELS);
    channel = -1;
    for (int step = 0; step < CHANNELS; step++) begin
      int candidate;
      candidate = (start + step) % CHANNELS;
      if ((kind == 1) == !channel_open(candidate)) begin
        channel = candidate;
        break;
      end
    end
    if (channel < 0)
      return;
    void'(inject_queue.pop_front());
    for (int word = 0; word < 8; word++)
      seg_data[511 - 64 * word -: 64] = {random32(), random32()};
    seg_channel = 5'(channel);
    seg_start = kind == 2;
    seg_end = kind == 1 ? 1'(random_below(2)) : 1'b0;
    seg_empty = kind == 3 ? 6'(1 + random_below(63)) : 6'd0;
    seg_valid = 1'b1;
    offer_active = 1'b1;
    offer_packet = 0;
    offer_error = kind;
  endfunction

  function automatic void offer_segment();
    int channel;
    int packet;
    int unsigned left;
    int unsigned bytes;
    if (inject_queue.size() != 0 && random_below(4) == 0) begin
      offer_bad_segment();
      if (offer_active)
        return;
    end
    if (tx_gap_percent != 0 && random_below(100) < tx_gap_percent)
      return;
    if (pause_left != 0) begin
      pause_left--;
      return;
    end
    channel = -1;
    if (tx_whole_packets && channel_open(tx_last_channel))
      channel = tx_last_channel;
    for (int step = 1; step <= CHANNELS && channel < 0; step++) begin
      int candidate;
      candidate = (tx_last_channel + step) % CHANNELS;
      if (channel_has_work(candidate) && !(tx_obey_afull && (tx_afull_now ? seg_afull[candidate] : afull_seen[candidate])))
        channel = candidate;
    end
    if (channel < 0)
      return;
    tx_last_channel = channel;
    if (tx_packet[channel] == 0) begin
      if (tx_queue[channel].size() != 0)
        tx_packet[channel] = tx_queue[channel].pop_front();
      else
        tx_packet[channel] = new_packet(channel, pick_length(tx_size_mode));
      tx_offset[channel] = 0;
    end
    packet = tx_packet[channel];
    left = packet_length[packet] - tx_offset[channel];
    bytes = left < 64 ? left : 64;

    // Hold seg_valid low before the last segment when asked
    if (tx_offset[channel] == 0)
      tx_paused[channel] = 1'b0;
    if (tx_end_pause != 0 && left <= 64 && tx_offset[channel] != 0 && !tx_paused[channel]) begin
      tx_paused[channel] = 1'b1;
      pause_left = tx_end_pause - 1;
      return;
    end
    for (int word = 0; word < 8; word++)
      seg_data[511 - 64 * word -: 64] = content_word(packet, tx_offset[channel] / 8 + word);
    seg_channel = 5'(channel);
    seg_start = tx_offset[channel] == 0;
    seg_end = left <= 64;
    seg_empty = left <= 64 ? 6'(64 - bytes) : 6'd0;
    seg_valid = 1'b1;
    offer_active = 1'b1;
    offer_packet = packet;
    offer_error = 0;
  endfunction

  // Take the segment that moved at this edge
  function automatic void segment_moved();
    int channel;
    channel = seg_channel;
    segments_accepted++;
    last_accept_cycle = cycle;
    offer_active = 1'b0;
    if (offer_error != 0) begin
      errors_injected++;
      status_seg_error = 1'b1;
      return;
    end
    if (seg_start) begin
      expect_queue[channel].push_back(offer_packet);
      packet_accept[offer_packet] = cycle;
    end
    tx_offset[channel] += 64;
    if (seg_end)
      tx_packet[channel] = 0;
  endfunction

  function automatic bit driver_idle();
    if (offer_active || inject_queue.size() != 0)
      return 1'b0;
    for (int channel = 0; channel < CHANNELS; channel++)
      if (channel_has_work(channel))
        return 1'b0;
    return 1'b1;
  endfunction

  // Lane ready patterns
  localparam int READY_ALL = 0;
  localparam int READY_LINE = 1;
  int ready_mode = READY_ALL;
  // A lane at the line rate is ready ready_step times in ready_period cycles
  int unsigned ready_step = 100;
  int unsigned ready_period = 276;
  // Per-lane arrays are sized to a power of two: Verilator 5.046 loses writes made
  // through functions to unpacked arrays of 12 entries
  localparam int LANE_SLOTS = 16;

  int unsigned ready_phase [LANE_SLOTS];
  int unsigned accept_phase [LANE_SLOTS];
  longint stall_until [LANE_SLOTS];
  int stall_percent = 0;
  bit hold_lanes = 1'b0;

  function automatic void drive_ready();
    logic [LANES-1:0] ready;
    for (int lane = 0; lane < LANES; lane++) begin
      if (stall_percent != 0 && stall_until[lane] < cycle && random_below(10000) < stall_percent)
        stall_until[lane] = cycle + 20 + random_below(150);
      if (ready_mode == READY_ALL) begin
        ready[lane] = 1'b1;
      end else begin
        ready_phase[lane] += ready_step;
        ready[lane] = ready_phase[lane] >= ready_period;
        if (ready[lane])
          ready_phase[lane] -= ready_period;
      end
      if (stall_until[lane] >= cycle || hold_lanes)
        ready[lane] = 1'b0;
    end
    lane_ready = ready;
  endfunction

  // Calendar shadow
  logic [31:0] calendar = '0;
  longint xoff_since [CHANNELS];
  longint xon_window = 60;

  function automatic void calendar_loaded(logic [31:0] mask);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (calendar[channel] && !mask[channel])
        xoff_since[channel] = cycle;
    calendar = mask;
  endfunction

  // Lane receivers
  typedef struct {
    logic [63:0] data;
    bit control;
    longint present;
    longint meta_taken;
    int lane;
  } lane_word_t;

  lane_word_t lane_queue [LANE_SLOTS][$];
  int rx_position [LANE_SLOTS];
  int rx_disparity [LANE_SLOTS];
  logic [57:0] rx_scrambler [LANE_SLOTS];
  logic [31:0] rx_crc32 [LANE_SLOTS];
  longint rx_meta_taken [LANE_SLOTS];
  longint rx_metaframes [LANE_SLOTS];
  bit present_seen [LANE_SLOTS];
  longint present_cycle [LANE_SLOTS];
  longint lane_payload_words [LANE_SLOTS];
  longint rx_sync_words [LANE_SLOTS];
  bit lanes_may_run = 1'b0;
  int unsigned rx_metaframe = 2048;

  // Each lane starts a new metaframe when ENABLE rises
  function automatic void lanes_resume();
    for (int lane = 0; lane < LANES; lane++) begin
      rx_position[lane] = 0;
      rx_disparity[lane] = 0;
      rx_scrambler[lane] = SCRAMBLER_SEED ^ 58'(lane);
      rx_crc32[lane] = '1;
      rx_meta_taken[lane] = -1;
      rx_metaframes[lane] = 0;
      present_seen[lane] = 1'b0;
      lane_payload_words[lane] = 0;
      rx_sync_words[lane] = 0;
    end
    rx_metaframe = cfg_metaframe;
    stripe_lane = 0;
    row_word = 0;
  endfunction

  function automatic void lanes_restart();
    for (int lane = 0; lane < LANES; lane++)
      lane_queue[lane].delete();
    lanes_resume();
    stream_restart();
  endfunction

  function automatic void lane_receive(int lane, logic [66:0] word, longint present);
    logic [63:0] raw;
    logic [63:0] payload;
    bit control;
    bit expect_invert;
    int disparity;
    int position;
    logic [57:0] state;
    raw = word[66] ? ~word[63:0] : word[63:0];
    control = word[65:64] == 2'b10;
    if (word[65:64] != 2'b01 && word[65:64] != 2'b10)
      fail($sformatf("lane %0d framing bits %b, expected 01 or 10 (64b/67b encoding)", lane, word[65:64]));
    disparity = word_disparity(word[65:64], raw);
    expect_invert = (disparity > 0 && rx_disparity[lane] > 0) || (disparity < 0 && rx_disparity[lane] < 0);
    if (word[66] != expect_invert)
      fail($sformatf("lane %0d inversion bit %0d with running disparity %0d and word disparity %0d (64b/67b encoding)",
                     lane, word[66], rx_disparity[lane], disparity));
    rx_disparity[lane] += word[66] ? -disparity : disparity;
    if (rx_disparity[lane] > 65 || rx_disparity[lane] < -65)
      fail($sformatf("lane %0d running disparity %0d outside -65 to +65", lane, rx_disparity[lane]));
    position = rx_position[lane];
    rx_position[lane] = (position + 1) % rx_metaframe;
    if (position <= 2 || position == rx_metaframe - 1)
      rx_meta_taken[lane] = cycle;

    // Synchronization and scrambler state words go unscrambled
    if (position == 0) begin
      if (!control || raw != SYNC_WORD)
        fail($sformatf("lane %0d metaframe position 0: %b %h, expected the synchronization word", lane, word[65:64], raw));
      rx_sync_words[lane]++;
      rx_crc32[lane] = crc32_word('1, raw);
      state = rx_scrambler[lane];
      void'(scramble_word(state, raw));
      rx_scrambler[lane] = state;
      return;
    end
    if (position == 1) begin
      if (!control || raw[63:58] != STATE_TAG)
        fail($sformatf("lane %0d metaframe position 1: %b %h, expected the scrambler state word", lane, word[65:64], raw));
      else if (raw[57:0] != rx_scrambler[lane])
        fail($sformatf("lane %0d scrambler state word %h, expected %h from the words before", lane, raw[57:0], rx_scrambler[lane]));
      rx_scrambler[lane] = raw[57:0];
      rx_crc32[lane] = crc32_word(rx_crc32[lane], {STATE_TAG, 58'd0});
      state = rx_scrambler[lane];
      void'(scramble_word(state, raw));
      rx_scrambler[lane] = state;
      return;
    end

    // Everything else descrambles
    state = rx_scrambler[lane];
    payload = scramble_word(state, raw);
    rx_scrambler[lane] = state;
    if (position == 2) begin
      if (!control || payload != SKIP_WORD)
        fail($sformatf("lane %0d metaframe position 2: %h, expected the skip word", lane, payload));
      rx_crc32[lane] = crc32_word(rx_crc32[lane], payload);
    end else if (position == rx_metaframe - 1) begin
      logic [31:0] expected_crc;
      expected_crc = ~crc32_word(rx_crc32[lane], {payload[63:32], 32'd0});
      if (!control || payload[63:58] != DIAG_TAG || payload[57:34] != 0 || payload[33:32] != 2'(cfg_diag))
        fail($sformatf("lane %0d diagnostic word %h, expected tag 011001 and status %0d", lane, payload, cfg_diag));
      if (payload[31:0] != expected_crc)
        fail($sformatf("lane %0d metaframe %0d CRC32 %h, expected %h", lane, rx_metaframes[lane], payload[31:0],
                       expected_crc));
      rx_metaframes[lane]++;
    end else begin
      lane_word_t entry;
      rx_crc32[lane] = crc32_word(rx_crc32[lane], payload);
      entry.data = payload;
      entry.control = control;
      entry.present = present;
      entry.meta_taken = rx_meta_taken[lane];
      entry.lane = lane;
      lane_queue[lane].push_back(entry);
      lane_payload_words[lane]++;
    end
  endfunction

  // Word stream receiver
  int expect_queue [CHANNELS][$];
  int stripe_lane = 0;
  logic [23:0] span_crc = '1;
  bit burst_open = 1'b0;
  int burst_channel = 0;
  int unsigned burst_bytes = 0;
  bit last_was_data = 1'b0;
  bit burst_seen = 1'b0;
  bit row_check = 1'b0;
  int unsigned row_word = 0;
  bit row_start_close = 1'b0;
  int unsigned words_since_burst = 0;
  int unsigned gap_needed = 0;
  longint gaps_checked = 0;
  longint gaps_at_minimum = 0;
  int unsigned smallest_gap = 1000;
  int unsigned burst_max_now = 256;
  int unsigned burst_min_now = 64;
  int unsigned burst_max_then = 256;
  int unsigned burst_min_then = 64;
  bit rx_open [CHANNELS];
  int rx_packet [CHANNELS];
  int unsigned rx_words [CHANNELS];
  int unsigned rx_cuts [CHANNELS][$];
  longint packets_received = 0;
  longint bursts_received = 0;
  longint stream_words = 0;
  longint payload_bytes = 0;

  // Burst cuts from the model
  int cut_lines = 0;
  int unsigned cut_max [MAX_CUT_LINES];
  int unsigned cut_min [MAX_CUT_LINES];
  int unsigned cut_length [MAX_CUT_LINES];
  int unsigned cut_count [MAX_CUT_LINES];
  int unsigned cut_size [MAX_CUT_LINES][16];
  int cuts_checked = 0;
  int cuts_differ = 0;

  // Round-robin order of burst starts inside a window of packets queued before its gate opened
  bit order_open = 1'b0;
  bit order_from_reset = 1'b0;
  int order_last = -1;
  int order_channels = 0;
  int order_rows = 0;
  int order_bursts = 0;
  int order_checked = 0;
  int order_checked_total = 0;
  int order_failures = 0;
  int order_skips = 0;
  int order_repeats = 0;
  int order_one_row = 0;
  int order_multi_row = 0;
  int order_cut = 0;
  longint order_left [CHANNELS];
  int last_burst_channel = CHANNELS - 1;

  function automatic string order_queued();
    string text;
    text = "";
    for (int channel = 0; channel < CHANNELS; channel++)
      if (order_left[channel] > 0)
        text = {text, text == "" ? "" : " ", $sformatf("%0d", channel)};
    return text == "" ? "none" : text;
  endfunction

  // Next channel after last, with wrap-around, that still has bytes queued
  function automatic int order_expected(int last);
    for (int step = 1; step <= CHANNELS; step++)
      if (order_left[(last + step) % CHANNELS] > 0)
        return (last + step) % CHANNELS;
    return -1;
  endfunction

  // Check a burst start against the channel of the burst before it. A channel counts as queued while bytes
  // of its packets are still to come, so the check holds wherever the cuts fall.
  function automatic void order_start(int channel);
    int expected;
    string message;
    if (!order_open)
      return;
    message = "";
    if (order_last < 0) begin
      if (order_left[channel] <= 0)
        message = $sformatf("first burst of a window on channel %0d, which has no bytes queued", channel);
    end else begin
      expected = order_expected(order_last);
      order_checked++;
      order_checked_total++;
      order_skips += expected != (order_last + 1) % CHANNELS;
      order_repeats += expected == order_last;
      if (channel != expected && order_from_reset && order_bursts == 0)
        message = $sformatf("first burst after a core reset on channel %0d, expected channel %0d, the first from channel 31 on with bytes queued (channels %s)",
                            channel, expected, order_queued());
      else if (channel != expected)
        message = $sformatf("burst on channel %0d after a burst on channel %0d, expected channel %0d, the next with bytes queued (channels %s)",
                            channel, order_last, expected, order_queued());
    end
    if (message != "") begin
      order_failures++;
      order_failures_total++;
      fail({message, " (round-robin order)"});
    end
    order_bursts++;
    order_last = channel;
  endfunction

  // Take the bytes of a finished burst off its channel
  function automatic void order_end(int channel, int unsigned bytes, bit final_burst);
    if (!order_open)
      return;
    order_left[channel] -= bytes;
    if (bytes <= 64)
      order_one_row++;
    else
      order_multi_row++;
    order_cut += !final_burst;
  endfunction

  // Open a window on every packet accepted and not yet seen. The previous burst's channel is given
  // where the gate opens for every channel at one edge, and -1 where the first burst is left free.
  function automatic void order_window_open(int last, bit from_reset);
    order_open = 1'b1;
    order_from_reset = from_reset;
    order_last = last;
    order_channels = 0;
    order_rows = 0;
    order_bursts = 0;
    order_checked = 0;
    order_failures = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int rows;
      order_left[channel] = 0;
      rows = 0;
      foreach (expect_queue[channel][index]) begin
        order_left[channel] += packet_length[expect_queue[channel][index]];
        rows += (packet_length[expect_queue[channel][index]] + 63) / 64;
      end
      if (rows > 16 || rx_open[channel])
        fail($sformatf("bench: round-robin window opened with %0d rows queued on channel %0d%s", rows, channel,
                       rx_open[channel] ? " and a packet already begun" : ""));
      order_channels += rows != 0;
      order_rows += rows;
    end
  endfunction

  function automatic void order_window_close(string label);
    order_open = 1'b0;
    $display("%s: round-robin window, %s: %0d channels, %0d rows, %0d bursts, %0d checked against the burst before, %0d out of order",
             test_name, label, order_channels, order_rows, order_bursts, order_checked, order_failures);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (order_left[channel] != 0)
        fail($sformatf("bench: round-robin window closed with %0d bytes left on channel %0d", order_left[channel],
                       channel));
    if (order_bursts < order_channels)
      fail($sformatf("bench: %0d bursts in a round-robin window of %0d channels", order_bursts, order_channels));
  endfunction

  // Feed the order check a skipped channel, a repeated one and the right one, with 3, 7 and 20 queued after 7
  function automatic void order_self_check();
    int count [3];
    string message [3];
    int channel [3] = '{3, 7, 20};
    for (int trial = 0; trial < 3; trial++) begin
      for (int index = 0; index < CHANNELS; index++)
        order_left[index] = index inside {3, 7, 20} ? 64 : 0;
      order_open = 1'b1;
      order_from_reset = 1'b0;
      order_last = 7;
      order_bursts = 1;
      capture_failures = 1'b1;
      captured_count = 0;
      captured_message = "";
      order_start(channel[trial]);
      capture_failures = 1'b0;
      count[trial] = captured_count;
      message[trial] = captured_message;
    end
    order_open = 1'b0;
    order_checked_total = 0;
    order_failures_total = 0;
    order_skips = 0;
    order_repeats = 0;
    for (int index = 0; index < CHANNELS; index++)
      order_left[index] = 0;
    if (count[0] != 1 || count[1] != 1 || count[2] != 0 || !has_text(message[0], "round-robin order")
        || !has_text(message[1], "round-robin order"))
      fail($sformatf("bench: the round-robin check took %0d, %0d and %0d failures for a skipped channel, a repeated one and the right one",
                     count[0], count[1], count[2]));
    else
      $display("%s: bench self-check, the round-robin check flags a skipped channel: %s; and a repeated one: %s",
               test_name, message[0], message[1]);
  endfunction

  function automatic void stream_restart();
    stripe_lane = 0;
    row_word = 0;
    row_start_close = 1'b0;
    span_crc = '1;
    burst_open = 1'b0;
    last_was_data = 1'b0;
    burst_seen = 1'b0;
    words_since_burst = 0;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      rx_open[channel] = 1'b0;
      rx_packet[channel] = 0;
      rx_cuts[channel].delete();
    end
  endfunction

  function automatic void check_burst(bit final_burst);
    int packet;
    bit max_ok;
    bit size_ok;
    packet = rx_packet[burst_channel];
    rx_cuts[burst_channel].push_back(burst_bytes);
    order_end(burst_channel, burst_bytes, final_burst);

    // Settings as they stood when the burst started, old and new while a write lands
    max_ok = burst_bytes <= burst_max_now || burst_bytes <= burst_max_then;
    if (!max_ok)
      fail($sformatf("channel %0d burst of %0d bytes over BURST_MAX %0d (burst rule 1)", burst_channel, burst_bytes,
                     burst_max_now));
    if (!final_burst) begin
      size_ok = burst_bytes % 64 == 0 && (burst_bytes >= burst_max_now - burst_min_now ||
                burst_bytes >= burst_max_then - burst_min_then);
      if (!size_ok)
        fail($sformatf("channel %0d burst of %0d bytes ends mid-packet, needs a multiple of 64 and at least %0d (burst rule 2)",
                       burst_channel, burst_bytes, burst_max_now - burst_min_now));
    end else if (packet != 0) begin
      size_ok = !(packet_length[packet] > burst_max_now && burst_bytes < burst_min_now) ||
                !(packet_length[packet] > burst_max_then && burst_bytes < burst_min_then);
      if (!size_ok)
        fail($sformatf("channel %0d packet %0d of %0d bytes ends with a burst of %0d bytes, under BURST_MIN %0d (burst rule 3)",
                       burst_channel, packet, packet_length[packet], burst_bytes, burst_min_now));
    end
  endfunction

  function automatic void compare_cuts(int channel, int packet);
    int line;
    string got;
    string expected;
    bit same;
    line = packet_cut_line[packet];
    if (line < 0)
      return;
    same = rx_cuts[channel].size() == cut_count[line];
    got = "";
    expected = "";
    foreach (rx_cuts[channel][index]) begin
      got = {got, $sformatf(" %0d", rx_cuts[channel][index])};
      if (index < 16 && rx_cuts[channel][index] != cut_size[line][index])
        same = 1'b0;
    end
    for (int index = 0; index < cut_count[line]; index++)
      expected = {expected, $sformatf(" %0d", cut_size[line][index])};
    cuts_checked++;
    cuts_differ += !same;
    if (!same)
      fail($sformatf("packet of %0d bytes at BURST_MAX %0d BURST_MIN %0d cut as%s, expected%s (burst length rule)",
                     cut_length[line], cut_max[line], cut_min[line], got, expected));
  endfunction

  function automatic void data_word(lane_word_t entry);
    int packet;
    int unsigned index;
    int unsigned words;
    logic [63:0] mask;
    logic [63:0] expected;
    span_crc = crc24_word(span_crc, entry.data);
    words_since_burst++;
    if (row_start_close && burst_open)
      fail($sformatf("data word %h continues a burst after an idle control word that began a row with no word left over (lane %0d)",
                     entry.data, entry.lane));
    row_start_close = 1'b0;
    last_was_data = 1'b1;
    if (!burst_open) begin
      fail($sformatf("data word %h outside a burst (lane %0d)", entry.data, entry.lane));
      return;
    end
    packet = rx_packet[burst_channel];
    index = rx_words[burst_channel];
    rx_words[burst_channel]++;
    burst_bytes += 8;
    payload_bytes += 8;
    if (packet == 0)
      return;
    words = (packet_length[packet] + 7) / 8;
    if (index >= words) begin
      if (index == words)
        fail($sformatf("packet %0d on channel %0d runs past its %0d bytes", packet, burst_channel,
                       packet_length[packet]));
      return;
    end
    if (index == 0) begin
      packet_first_present[packet] = entry.present;
      packet_first_lane[packet] = entry.lane;

      // A metaframe word taken after the accepting edge stood ahead of this word in its lane
      packet_collided[packet] = entry.meta_taken > packet_accept[packet];
    end
    mask = index == words - 1 ? byte_mask(packet_length[packet] - 8 * index) : '1;
    expected = content_word(packet, index);
    if ((entry.data & mask) != (expected & mask))
      fail($sformatf("packet %0d on channel %0d word %0d is %h, expected %h (lane %0d)", packet, burst_channel, index,
                     entry.data, expected, entry.lane));
  endfunction

  function automatic void control_word(lane_word_t entry);
    logic [63:0] word;
    logic [23:0] expected_crc;
    logic [3:0] eop_format;
    int channel;
    word = entry.data;
    expected_crc = ~crc24_word(span_crc, {word[63:24], 24'd0});
    span_crc = '1;
    if (word[23:0] != expected_crc)
      fail($sformatf("control word %h CRC24 %h, expected %h (lane %0d)", word, word[23:0], expected_crc, entry.lane));
    if (!word[63] || word[56] || word[55:40] != 16'hFFFF || word[31:24] != 0)
      fail($sformatf("control word %h: fixed fields wrong (lane %0d)", word, entry.lane));

    // End of packet closes the data words just before
    eop_format = word[60:57];
    if (eop_format != 0) begin
      if (!eop_format[3]) begin
        fail($sformatf("control word %h EOP_Format %b", word, eop_format));
      end else if (!burst_open || !last_was_data) begin
        fail($sformatf("control word %h ends a packet with no data word before it", word));
      end else begin
        int unsigned valid;
        int packet;
        valid = eop_format[2:0] == 0 ? 8 : eop_format[2:0];
        packet = rx_packet[burst_channel];
        burst_bytes -= 8 - valid;
        payload_bytes -= 8 - valid;
        check_burst(1'b1);
        if (packet != 0) begin
          int unsigned received;
          received = 8 * (rx_words[burst_channel] - 1) + valid;
          if (received != packet_length[packet])
            fail($sformatf("packet %0d on channel %0d ended after %0d bytes, %0d were sent", packet, burst_channel,
                           received, packet_length[packet]));
          compare_cuts(burst_channel, packet);
          void'(expect_queue[burst_channel].pop_front());
        end
        rx_open[burst_channel] = 1'b0;
        burst_open = 1'b0;
        packets_received++;
      end
    end

    // Inside a burst the framer closes a span only in a row that still holds
    // words of it, so a closing idle word never opens a row that the burst
    // continues after
    if (row_check && !word[62] && eop_format == 0 && last_was_data && burst_open && row_word % 8 == 0)
      row_start_close = 1'b1;
    else if (word[62] || eop_format != 0)
      row_start_close = 1'b0;
    last_was_data = 1'b0;

    // Idle control word
    if (!word[62]) begin
      if (word[61] || word[39:32] != 0)
        fail($sformatf("idle control word %h with SOP or a channel", word));
      words_since_burst++;
      return;
    end

    // Burst control word
    if (burst_open)
      check_burst(1'b0);
    if (burst_seen && words_since_burst < gap_needed)
      fail($sformatf("%0d words between burst control words, BURST_SHORT needs %0d (burst rule 4)",
                     words_since_burst, gap_needed));
    if (burst_seen) begin
      gaps_checked++;
      gaps_at_minimum += words_since_burst == gap_needed;
      if (words_since_burst < smallest_gap)
        smallest_gap = words_since_burst;
    end
    burst_seen = 1'b1;
    words_since_burst = 0;

    // The gap after this word follows the BURST_SHORT sampled with it
    gap_needed = cfg_burst_short / 8 - 1;
    if (old_config_open() && old_burst_short / 8 - 1 < gap_needed)
      gap_needed = old_burst_short / 8 - 1;
    bursts_received++;
    burst_open = 1'b0;
    if (word[39:32] >= CHANNELS) begin
      fail($sformatf("burst control word %h names channel %0d", word, word[39:32]));
      return;
    end
    channel = word[39:32];
    if (!calendar[channel] && cycle - xoff_since[channel] > xon_window)
      fail($sformatf("burst on channel %0d, which has been XOFF since cycle %0d", channel, xoff_since[channel]));
    if (word[61]) begin
      if (rx_open[channel])
        fail($sformatf("SOP on channel %0d while its packet %0d is open (burst rule 5)", channel, rx_packet[channel]));
      rx_open[channel] = 1'b1;
      rx_words[channel] = 0;
      rx_cuts[channel].delete();
      if (expect_queue[channel].size() == 0) begin
        fail($sformatf("packet on channel %0d that was never sent", channel));
        rx_packet[channel] = 0;
      end else begin
        rx_packet[channel] = expect_queue[channel][0];
      end
    end else if (!rx_open[channel]) begin
      fail($sformatf("burst without SOP on channel %0d, which has no open packet", channel));
      rx_open[channel] = 1'b1;
      rx_packet[channel] = 0;
      rx_words[channel] = 0;
    end
    burst_open = 1'b1;
    burst_channel = channel;
    burst_bytes = 0;
    burst_max_now = cfg_burst_max;
    burst_min_now = cfg_burst_min;
    burst_max_then = old_config_open() ? old_burst_max : cfg_burst_max;
    burst_min_then = old_config_open() ? old_burst_min : cfg_burst_min;
  endfunction

  // Destripe: word k of the stream comes from lane k mod LANES
  function automatic void destripe();
    while (lane_queue[stripe_lane].size() != 0) begin
      lane_word_t entry;
      entry = lane_queue[stripe_lane].pop_front();
      stripe_lane = (stripe_lane + 1) % LANES;
      stream_words++;
      if (entry.control)
        control_word(entry);
      else
        data_word(entry);
      row_word++;

      // Check the order once the word has closed the burst before
      if (entry.control && entry.data[62] && entry.data[39:32] < CHANNELS) begin
        order_start(int'(entry.data[39:32]));
        last_burst_channel = int'(entry.data[39:32]);
      end
    end
  endfunction

  function automatic bit receiver_idle();
    for (int channel = 0; channel < CHANNELS; channel++)
      if (expect_queue[channel].size() != 0)
        return 1'b0;
    return 1'b1;
  endfunction

  // Bubbles: a started lane ready with no word
  longint bubble_count = 0;
  longint ready_count = 0;
  int first_bubble_lane = -1;
  longint first_bubble_cycle = -1;
  string first_bubble_phases = "";

  function automatic void watch_bubbles(logic [LANES-1:0] ready, logic [LANES-1:0] valid);
    for (int lane = 0; lane < LANES; lane++)
      if (lane_payload_words[lane] != 0 && ready[lane]) begin
        ready_count++;
        if (!valid[lane]) begin
          bubble_count++;
          if (bubble_count == 1) begin
            first_bubble_lane = lane;
            first_bubble_cycle = cycle;
            first_bubble_phases = phase_list();
          end
          if (bubble_count <= 3)
            fail($sformatf("lane %0d ready with no word (bubble %0d)", lane, bubble_count));
        end
      end
  endfunction

  // Rows taken in the watched queues, which start empty and are not read, and their seg_afull in every cycle
  logic [CHANNELS-1:0] afull_watch = '0;
  int unsigned afull_threshold = 0;
  int afull_taken [CHANNELS];
  bit afull_took [CHANNELS];
  int afull_flag_errors = 0;

  function automatic void afull_watch_start(logic [CHANNELS-1:0] channels, int unsigned threshold);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      afull_taken[channel] = 0;
      afull_took[channel] = 1'b0;
    end
    afull_threshold = threshold;
    afull_flag_errors = 0;
    afull_watch = channels;
  endfunction

  function automatic void watch_afull_rows();
    int channel;
    for (int index = 0; index < CHANNELS; index++) begin
      bit expected;
      if (!afull_watch[index])
        continue;
      expected = afull_taken[index] > 16 - int'(afull_threshold);
      if (seg_afull[index] != expected) begin
        afull_flag_errors++;
        if (afull_flag_errors <= 3)
          fail($sformatf("seg_afull[%0d] %b with %0d rows taken and AFULL_ROWS %0d, %s", index, seg_afull[index],
                         afull_taken[index], afull_threshold,
                         afull_took[index] ? "in the cycle after the edge that took the last" :
                                             "with no row taken at the edge before"));
      end
      afull_took[index] = 1'b0;
    end
    channel = int'(seg_channel);
    if (seg_valid && seg_ready && afull_watch[channel] && offer_error == 0) begin
      if (afull_taken[channel] >= 16)
        fail($sformatf("segment for channel %0d accepted with all 16 rows of its queue taken (seg_afull %b)",
                       channel, seg_afull[channel]));
      afull_taken[channel]++;
      afull_took[channel] = 1'b1;
    end
  endfunction

  // Core clock monitor and drivers
  int core_hold_edges = 0;
  bit core_in_reset = 1'b1;
  int core_fall_edges = 0;
  bit core_reset_taken = 1'b1;
  bit core_ports_settled = 1'b0;
  longint window_segments = 0;
  longint window_words = 0;
  bit bubble_watch = 1'b0;
  longint lanes_quiet = 0;
  logic ready_before;
  logic [LANES-1:0] valid_before;
  logic reset_before;

  realtime core_edge_time = 0;

  always @(posedge core_clk) begin
    cycle++;
    core_edge_time = $realtime;
    if (cycle > watchdog_cycles) begin
      fail($sformatf("watchdog: run still going after %0d core cycles", watchdog_cycles));
      finish_run();
    end
    if (error_count > 400)
      finish_run();

    // Ignore the ports up to the third edge of the power-up reset, because the flip-flops start from any value
    if (core_fall_edges >= 3)
      core_ports_settled = 1'b1;

    // Ports fall by the third edge after core_rst_n falls and stay 0 until two edges after it rises
    if (core_in_reset && core_fall_edges < 1000)
      core_fall_edges++;
    if ((core_in_reset && core_fall_edges > 3) || core_hold_edges != 0) begin
      if (seg_ready || lane_valid != 0)
        fail($sformatf("seg_ready %b lane_valid %h at core edge %0d after core_rst_n fell, 0 from the third edge on",
                       seg_ready, lane_valid, core_fall_edges));
      if (core_hold_edges != 0)
        core_hold_edges--;
    end else if (!core_in_reset) begin
      if ($isunknown({seg_ready, seg_afull, lane_valid}))
        fail("control output unknown after reset");
      if (!lanes_may_run && lane_valid != 0)
        fail($sformatf("lane_valid %h while CONTROL.ENABLE is 0", lane_valid));
    end

    if (bubble_watch)
      watch_bubbles(lane_ready, lane_valid);
    lanes_quiet = lane_valid == 0 ? lanes_quiet + 1 : 0;

    // Segment bus
    if (core_ports_settled && core_in_reset && seg_valid && seg_ready)
      window_segments++;
    if (core_ports_settled && afull_watch != 0)
      watch_afull_rows();
    if (core_ports_settled && seg_valid && seg_ready && seg_start)
      for (int lane = 0; lane < LANES; lane++)
        accept_phase[lane] = ready_phase[lane];
    if (core_ports_settled && seg_valid && seg_ready)
      segment_moved();
    afull_seen = seg_afull;

    // Lanes
    for (int lane = 0; lane < LANES; lane++) begin
      if (core_ports_settled && lane_valid[lane]) begin
        if (!present_seen[lane]) begin
          present_seen[lane] = 1'b1;
          present_cycle[lane] = cycle - 1;
        end
        if (lane_ready[lane]) begin
          if (core_in_reset)
            window_words++;
          lane_receive(lane, lane_data[lane], present_cycle[lane]);
          present_seen[lane] = 1'b0;
        end
      end else begin
        present_seen[lane] = 1'b0;
      end
    end
    destripe();

    // Drive inputs later in the cycle, and check that the outputs ignore them
    #0.2;
    ready_before = seg_ready;
    valid_before = lane_valid;
    reset_before = core_rst_n;
    #0.05;

    // Words that moved up to the third edge of a core reset were real; the queues go now
    if (core_in_reset && core_fall_edges >= 3 && !core_reset_taken)
      core_reset_take();
    // A switch core that reads seg_afull in the same cycle withdraws an offer once its queue is almost full
    if (offer_active && tx_afull_now && offer_error == 0 && seg_afull[seg_channel]) begin
      offer_active = 1'b0;
      seg_valid = 1'b0;
    end
    if (!offer_active) begin
      seg_valid = 1'b0;
      offer_segment();
    end
    drive_ready();
    #0.05;
    if (reset_before && core_rst_n && (seg_ready != ready_before || lane_valid != valid_before))
      fail($sformatf("seg_ready or lane_valid changed with the inputs inside a cycle (%b to %b, %h to %h)",
                     ready_before, seg_ready, valid_before, lane_valid));
  end

  // Port registers change only at a rising edge of their own clock
  localparam real EDGE_SLACK_NS = 0.005;
  longint port_edge_changes = 0;

  // Report the first few in full and count the rest, so that other failures still show
  function automatic void port_off_edge(string message);
    port_edge_changes++;
    if (port_edge_changes <= 3)
      fail(message);
    else if (!capture_failures)
      error_count++;
  endfunction

  always @(seg_ready or lane_valid) begin
    if ($realtime - core_rise_time > EDGE_SLACK_NS)
      port_off_edge($sformatf("seg_ready %b lane_valid %h changed %.3f ns after the core_clk edge, not at an edge",
                              seg_ready, lane_valid, $realtime - core_rise_time));
  end

  always @(reg_ack) begin
    if ($realtime - reg_rise_time > EDGE_SLACK_NS)
      port_off_edge($sformatf("reg_ack changed to %b %.3f ns after the reg_clk edge, not at an edge", reg_ack,
                              $realtime - reg_rise_time));
  end

  // Pass-through and calendar, rx clock
  logic [575:0] rxp_history [2];
  bit fc_busy = 1'b0;

  always @(posedge rx_clk) begin
    rx_cycle++;
    if (rx_cycle > 3 && rxp_out_data != rxp_history[1])
      fail("rxp_out_data is not rxp_in_data of two rx_clk edges before");
    rxp_history[1] = rxp_history[0];
    rxp_history[0] = rxp_in_data;
    #0.3;
    for (int word = 0; word < 18; word++)
      rxp_in_data[32 * word +: 32] = random32();
    if (!fc_busy)
      fc_xon = random32();
  end

  task automatic load_calendar(logic [31:0] mask);
    fc_busy = 1'b1;
    @(posedge rx_clk);
    #0.3;
    fc_valid = 1'b1;
    fc_xon = mask;
    @(posedge rx_clk);
    if (rx_rst_n)
      calendar_loaded(mask);
    #0.3;
    fc_valid = 1'b0;
    fc_busy = 1'b0;
  endtask

  // Register port host and monitor
  logic ack_before = 1'b0;
  logic [31:0] rdata_before = '0;
  longint ack_rises = 0;

  int reg_fall_edges = 0;
  bit reg_ports_settled = 1'b0;

  // Edges since reg_rst_n last fell, however short the pulse, and the edge at which reg_ack rose after it
  int reg_pulse_edges = 1000;
  int reg_pulse_ack_edge = 0;

  always @(negedge reg_rst_n) begin
    reg_pulse_edges = 0;
    reg_pulse_ack_edge = 0;
  end

  always @(posedge reg_clk) begin
    // Ignore the ports up to the third edge of the power-up reset
    if (reg_fall_edges >= 3)
      reg_ports_settled = 1'b1;
    if (!reg_rst_n && reg_fall_edges < 1000)
      reg_fall_edges++;
    if (reg_pulse_edges < 1000)
      reg_pulse_edges++;
    if (!reg_rst_n && reg_fall_edges > 3 && reg_ack)
      fail($sformatf("reg_ack high at reg_clk edge %0d after reg_rst_n fell, 0 from the third edge on", reg_fall_edges));

    // Edge R is edge 3 or later, so reg_ack stays 0 from edge 3 to at least edge 7
    if (reg_rst_n && reg_pulse_edges >= 4 && reg_pulse_edges <= 8 && reg_ack)
      fail($sformatf("reg_ack high at reg_clk edge %0d after reg_rst_n fell, held 0 from edge 3 to edge R + 4",
                     reg_pulse_edges - 1));
    if (reg_ports_settled && reg_pulse_edges <= 3 && reg_ack && !ack_before && reg_pulse_ack_edge == 0)
      reg_pulse_ack_edge = reg_pulse_edges - 1;

    // An acknowledge may still rise at edge 1 or 2 of a reg reset and fall at edge 3, seen here one edge later
    if (reg_rst_n && reg_pulse_edges > 4) begin
      if (reg_ack && !ack_before && !reg_req)
        fail("reg_ack rose with no request");
      if (!reg_ack && ack_before && reg_req)
        fail("reg_ack fell while reg_req was still high");
      if (reg_ack && ack_before && reg_rdata != rdata_before)
        fail($sformatf("reg_rdata changed from %h to %h while reg_ack was high", rdata_before, reg_rdata));
      if (reg_ack && $isunknown(reg_rdata))
        fail("reg_rdata unknown while reg_ack is high");
    end
    if ($isunknown(reg_ack) && reg_rst_n)
      fail("reg_ack unknown after reset");
    if (reg_ports_settled) begin
      if (reg_ack && !ack_before)
        ack_rises++;
      ack_before = reg_ack;
      rdata_before = reg_rdata;
    end
  end

  bit reg_abandon = 1'b0;
  int ack_edges = 0;

  // Four-phase access, raised 2 ns after a reg_clk edge
  task automatic reg_access(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    @(posedge reg_clk);
    #2.0;
    reg_access_now(write, address, value, data);
  endtask

  // Four-phase access raised at once, for requests placed against a core reset
  task automatic reg_access_now(bit write, logic [11:0] address, logic [31:0] value, output logic [31:0] data);
    int waited;
    longint rises;
    reg_addr = address;
    reg_write = write;
    reg_wdata = value;
    reg_req = 1'b1;
    rises = ack_rises;
    waited = 0;
    do begin
      @(posedge reg_clk);
      waited++;
    end while (!reg_ack && waited < 300 && !reg_abandon);
    ack_edges = waited;
    data = reg_rdata;
    if (!reg_ack && !reg_abandon)
      fail($sformatf("no reg_ack for %s of %h", write ? "write" : "read", address));
    #2.0;
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack && waited < 300) begin
      @(posedge reg_clk);
      waited++;
    end
    if (reg_ack)
      fail($sformatf("reg_ack stays high after reg_req fell (%h)", address));
    if (!reg_abandon && ack_rises != rises + 1)
      fail($sformatf("%0d acknowledges for one request to %h", ack_rises - rises, address));
  endtask

  task automatic reg_write_checked(logic [11:0] address, logic [31:0] value);
    logic [31:0] data;
    void'(note_write(address, value));
    reg_access(1'b1, address, value, data);
    if (old_until == NEVER)
      old_until = cycle + 200;
  endtask

  task automatic reg_read_expect(logic [11:0] address, logic [31:0] expected, string name);
    logic [31:0] data;
    reg_access(1'b0, address, 32'd0, data);
    if (data != expected)
      fail($sformatf("%s (%h) reads %h, expected %h", name, address, data, expected));
  endtask

  task automatic reg_read(logic [11:0] address, output logic [31:0] data);
    reg_access(1'b0, address, 32'd0, data);
  endtask

  // Sequencing helpers
  task automatic wait_core(int cycles);
    repeat (cycles) @(posedge core_clk);
    #0.45;
  endtask

  function automatic void send_packet(int channel, int unsigned length);
    tx_queue[channel].push_back(new_packet(channel, length));
  endfunction

  function automatic void stop_fill();
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b0;
  endfunction

  function automatic void reset_driver();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      if (tx_packet[channel] != 0 && tx_offset[channel] != 0)
        lost_packets++;
      if (tx_offset[channel] != 0)
        tx_packet[channel] = 0;
      tx_offset[channel] = 0;
    end
    offer_active = 1'b0;
    seg_valid = 1'b0;
    inject_queue.delete();
  endfunction

  // Start the link: calendar, settings that need ENABLE at 0, then ENABLE
  task automatic start_link(int unsigned metaframe, int unsigned diag, logic [31:0] xon);
    if (metaframe != cfg_metaframe)
      reg_write_checked(ADDR_METAFRAME_LENGTH, metaframe);
    if (diag != cfg_diag)
      reg_write_checked(ADDR_DIAG_STATUS, diag);
    load_calendar(xon);
    lanes_may_run = 1'b1;
    void'(note_write(ADDR_CONTROL, 32'd1));
    lanes_restart();
    begin
      logic [31:0] data;
      reg_access(1'b1, ADDR_CONTROL, 32'd1, data);
    end
  endtask

  // Wait until no lane has presented a word for 64 cycles
  task automatic wait_lanes_stopped(int limit);
    int waited;
    waited = 0;
    while (lanes_quiet < 64 && waited < limit) begin
      wait_core(1);
      waited++;
    end
    if (lanes_quiet < 64)
      fail($sformatf("lanes still running %0d cycles after CONTROL.ENABLE was cleared", waited));
    lanes_may_run = 1'b0;
    lane_stage_stopped = 1'b1;
  endtask

  // Set ENABLE after a stop: new metaframes on every lane, the stream carries on from where it stopped
  task automatic enable_again();
    logic [31:0] data;
    lanes_may_run = 1'b1;
    void'(note_write(ADDR_CONTROL, 32'd1));
    lanes_resume();
    reg_access(1'b1, ADDR_CONTROL, 32'd1, data);
  endtask

  // Wait until every packet sent has been seen
  task automatic drain(int limit);
    int waited;
    waited = 0;
    while ((!driver_idle() || !receiver_idle()) && waited < limit) begin
      wait_core(10);
      waited += 10;
    end
    if (!driver_idle())
      fail("segment driver still holds packets at the end");
    for (int channel = 0; channel < CHANNELS; channel++)
      if (expect_queue[channel].size() != 0)
        fail($sformatf("channel %0d: %0d packets never seen, first %0d of %0d bytes", channel,
                       expect_queue[channel].size(), expect_queue[channel][0],
                       packet_length[expect_queue[channel][0]]));
    wait_core(40);
  endtask

  // Counters and STATUS against what the bench saw since the last core reset
  task automatic check_counters();
    reg_read_expect(ADDR_SEG_COUNT, 32'(segments_accepted), "SEG_COUNT");
    reg_read_expect(ADDR_PACKET_COUNT, 32'(packets_received), "PACKET_COUNT");
    reg_read_expect(ADDR_BURST_COUNT, 32'(bursts_received), "BURST_COUNT");
    reg_read_expect(ADDR_ERROR_COUNT, 32'(errors_injected), "ERROR_COUNT");
    reg_read_expect(ADDR_STATUS, {30'd0, status_refused, status_seg_error}, "STATUS");
  endtask

  // Core reset, asserted and released in mid-cycle
  task automatic core_reset_assert();
    core_rst_n = 1'b0;
    core_in_reset = 1'b1;
    core_fall_edges = 0;
    core_reset_taken = 1'b0;
    core_hold_edges = 0;
  endtask

  // Segments taken after core_rst_n fell are lost with the queues
  function automatic void core_reset_take();
    core_reset_taken = 1'b1;
    for (int channel = 0; channel < CHANNELS; channel++) begin
      lost_packets += expect_queue[channel].size();
      expect_queue[channel].delete();
    end
    reset_driver();
    lanes_may_run = 1'b0;
    config_defaults();
    lanes_restart();
    segments_accepted = 0;
    errors_injected = 0;
    packets_received = 0;
    bursts_received = 0;
    last_burst_channel = CHANNELS - 1;
  endfunction

  function automatic void core_reset_release();
    if (!core_reset_taken)
      fail("bench: core_rst_n released before the third core edge of its reset");
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_hold_edges = 2;
  endfunction

  task automatic core_reset(int cycles, real offset = 0.6);
    @(posedge core_clk);
    #(offset);
    core_reset_assert();
    repeat (cycles) @(posedge core_clk);
    #0.6;
    core_reset_release();
  endtask

  // Move to 0.3 to 0.6 ns after a core edge, so that a 4 ns pulse starts and ends clear of the edges
  task automatic core_mid_cycle();
    while ($realtime - core_rise_time < 0.3 || $realtime - core_rise_time > 0.6)
      #0.05;
  endtask

  // Checks of the bench against the model's vectors
  task automatic check_vectors();
    logic [63:0] crc_records [0:999];
    logic [66:0] lane_words [0:16383];
    int file;
    int count;
    int metaframe;
    int words;
    int packets;
    int crc_checked;
    int saved_errors;
    for (int index = 0; index < 1000; index++)
      crc_records[index] = '1;

    // CRC records: kind and count, eight words, result
    $readmemh({cases_dir, "/crc_vectors.hex"}, crc_records);
    crc_checked = 0;
    for (int record = 0; record < 100 && crc_records[10 * record] != '1; record++) begin
      logic [63:0] head;
      logic [31:0] state;
      head = crc_records[10 * record];
      state = '1;
      for (int word = 0; word < head[7:0]; word++) begin
        logic [63:0] value;
        value = crc_records[10 * record + 1 + word];
        if (head[15:8] == 8'h24) begin
          if (word == head[7:0] - 1)
            value[23:0] = '0;
          state[23:0] = crc24_word(state[23:0], value);
        end else begin
          state = crc32_word(state, value);
        end
      end
      if (head[15:8] == 8'h24)
        state = {8'd0, ~state[23:0]};
      else
        state = ~state;
      if (64'(state) != crc_records[10 * record + 9])
        fail($sformatf("bench CRC disagrees with the model on record %0d: %h, expected %h", record, state,
                       crc_records[10 * record + 9]));
      crc_checked++;
    end
    if (crc_checked < 40)
      fail($sformatf("only %0d CRC records read from %s", crc_checked, cases_dir));

    // Burst cuts
    file = $fopen({cases_dir, "/burst_cuts.txt"}, "r");
    if (file == 0) begin
      fail("burst_cuts.txt missing");
    end else begin
      while (cut_lines < MAX_CUT_LINES) begin
        int breaks;
        count = $fscanf(file, "%d %d %d %d", cut_max[cut_lines], cut_min[cut_lines], cut_length[cut_lines],
                        cut_count[cut_lines]);
        if (count != 4)
          break;
        for (int index = 0; index < cut_count[cut_lines]; index++)
          void'($fscanf(file, "%d", cut_size[cut_lines][index]));
        void'($fscanf(file, "%d", breaks));
        cut_lines++;
      end
      $fclose(file);
    end
    if (cut_lines == 0)
      fail("no burst cuts read");

    // Encoded lanes of a framed stream, decoded by the lane receivers
    file = $fopen({cases_dir, "/lane_packets.txt"}, "r");
    if (file == 0) begin
      fail("lane_packets.txt missing");
      return;
    end
    void'($fscanf(file, "%d %d %d", metaframe, words, packets));
    cfg_metaframe = metaframe;
    lanes_restart();
    for (int index = 0; index < packets; index++) begin
      int id;
      int channel;
      int length;
      void'($fscanf(file, "%d %d %d", id, channel, length));
      packet_length[id] = length;
      packet_accept[id] = 0;
      packet_cut_line[id] = -1;
      expect_queue[channel].push_back(id);
    end
    $fclose(file);
    $readmemh({cases_dir, "/lane_vectors.hex"}, lane_words);
    calendar = '1;
    saved_errors = error_count;
    for (int index = 0; index < words; index++) begin
      for (int lane = 0; lane < LANES; lane++)
        lane_receive(lane, lane_words[LANES * index + lane], 0);
      destripe();
    end
    if (!receiver_idle())
      fail("the lane receivers lost packets of the model's stream");
    if (packets_received != packets)
      fail($sformatf("the lane receivers saw %0d of the model's %0d packets", packets_received, packets));
    $display("%s: bench agrees with the model on %0d CRC records, %0d burst cuts, %0d packets over %0d lanes",
             test_name, crc_checked, cut_lines, packets_received, LANES);
    if (error_count != saved_errors)
      $display("%s: the model's lane stream failed in the bench", test_name);

    // Clear the receivers for the run
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_queue[channel].delete();
    packets_received = 0;
    bursts_received = 0;
    payload_bytes = 0;
    stream_words = 0;
    calendar = '0;
    config_defaults();
    lanes_restart();
  endtask

  // Register write sequence from the model, with ENABLE at 1
  task automatic check_register_writes();
    int file;
    int address;
    int value;
    int refused;
    int readback;
    int lines;
    logic [31:0] data;
    file = $fopen({cases_dir, "/register_writes.txt"}, "r");
    if (file == 0) begin
      fail("register_writes.txt missing");
      return;
    end
    lines = 0;
    while ($fscanf(file, "%h %h %d %h", address, value, refused, readback) == 4) begin
      bit bench_refused;
      bench_refused = write_refused(12'(address), value, cfg_burst_max, cfg_burst_min, cfg_afull_rows, cfg_enable);
      if (bench_refused != refused[0])
        fail($sformatf("bench refusal rule disagrees with the model for %h <= %h", address, value));
      reg_write_checked(12'(address), value);
      if (readback != 32'hFFFF_FFFF)
        reg_read_expect(12'(address), readback, $sformatf("register after writing %h", value));
      reg_read(ADDR_STATUS, data);
      if (data[1] != refused[0])
        fail($sformatf("STATUS.REFUSED %0d after writing %h to %h, expected %0d", data[1], value, address, refused));
      if (data[1])
        reg_write_checked(ADDR_STATUS, 32'h2);
      lines++;
      if (lines % 10 == 0)
        $display("%s: %0d register writes done at cycle %0d", test_name, lines, cycle);
    end
    reg_read_expect(ADDR_STATUS, 32'h0, "STATUS after clearing REFUSED");
    $fclose(file);
    $display("%s: %0d register writes from the model checked", test_name, lines);
  endtask

  // Close a CRC24 span into a control word
  function automatic logic [63:0] closed_word(inout logic [23:0] span, input logic [63:0] word);
    logic [23:0] crc;
    crc = ~crc24_word(span, {word[63:24], 24'd0});
    span = '1;
    return {word[63:24], crc};
  endfunction

  function automatic logic [63:0] control_fields(bit burst, bit sop, logic [3:0] eop_format, int channel);
    return {1'b1, burst, sop, eop_format, 1'b0, 16'hFFFF, 8'(channel), 8'd0, 24'd0};
  endfunction

  // Feed the stream receiver two 8-byte packets whose burst control words stand gap words apart
  function automatic void rule4_stream(int unsigned gap);
    logic [23:0] span;
    lane_word_t entry;
    int packet [2];
    span = '1;
    entry.present = 0;
    entry.meta_taken = -1;
    entry.lane = 0;
    for (int index = 0; index < 2; index++) begin
      packet[index] = new_packet(1 + index, 8);
      packet_accept[packet[index]] = 0;
      expect_queue[1 + index].push_back(packet[index]);
    end
    for (int index = 0; index < 2; index++) begin
      entry.control = 1'b1;
      entry.data = closed_word(span, control_fields(1'b1, 1'b1, 4'b0000, 1 + index));
      control_word(entry);
      entry.control = 1'b0;
      entry.data = content_word(packet[index], 0);
      span = crc24_word(span, entry.data);
      data_word(entry);
      if (index == 0)
        for (int idle = 1; idle < gap; idle++) begin
          entry.control = 1'b1;
          entry.data = closed_word(span, control_fields(1'b0, 1'b0, idle == 1 ? 4'b1000 : 4'b0000, 0));
          control_word(entry);
        end
    end
    entry.control = 1'b1;
    entry.data = closed_word(span, control_fields(1'b0, 1'b0, 4'b1000, 0));
    control_word(entry);
  endfunction

  // Show the rule-4 check a gap one word short at BURST_SHORT 64, then the exact minimum
  function automatic void rule4_self_check();
    logic [31:0] saved_calendar;
    int short_count;
    string short_message;
    saved_calendar = calendar;
    calendar = '1;
    cfg_burst_short = 64;
    for (int gap = 6; gap <= 7; gap++) begin
      stream_restart();
      capture_failures = 1'b1;
      captured_count = 0;
      captured_message = "";
      rule4_stream(gap);
      capture_failures = 1'b0;
      if (gap == 6) begin
        short_count = captured_count;
        short_message = captured_message;
      end else if (captured_count != 0) begin
        fail($sformatf("bench: a gap of 7 words at BURST_SHORT 64 fails the receiver: %s", captured_message));
      end
    end
    if (short_count != 1 || !has_text(short_message, "burst rule 4"))
      fail($sformatf("bench: the burst rule 4 check missed a gap of 6 words at BURST_SHORT 64 (%0d failures, last: %s)",
                     short_count, short_message));
    else
      $display("%s: bench self-check, burst rule 4 flags 6 words at BURST_SHORT 64: %s", test_name, short_message);
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_queue[channel].delete();
    packets_received = 0;
    bursts_received = 0;
    payload_bytes = 0;
    stream_words = 0;
    gaps_checked = 0;
    gaps_at_minimum = 0;
    smallest_gap = 1000;
    calendar = saved_calendar;
    config_defaults();
    stream_restart();
  endfunction

  // Feed one word to the stream receiver in place of the destriper
  function automatic void stream_word(inout logic [23:0] span, input bit control, input logic [63:0] word);
    lane_word_t entry;
    entry.present = 0;
    entry.meta_taken = -1;
    entry.lane = 0;
    entry.control = control;
    if (control) begin
      entry.data = closed_word(span, word);
      control_word(entry);
    end else begin
      entry.data = word;
      span = crc24_word(span, word);
      data_word(entry);
    end
    row_word++;
  endfunction

  // A burst of 24 data words that runs dry after two rows, closed there by an
  // idle row or, as the framer may, by an idle word after a left-over word
  function automatic void row_close_stream(bit left_over);
    logic [23:0] span;
    int packet;
    int unsigned index;
    span = '1;
    packet = new_packet(3, 192);
    packet_accept[packet] = 0;
    expect_queue[3].push_back(packet);
    index = 0;
    stream_word(span, 1'b1, control_fields(1'b1, 1'b1, 4'b0000, 3));
    while (index < (left_over ? 8 : 15)) begin
      stream_word(span, 1'b0, content_word(packet, index));
      index++;
    end
    do
      stream_word(span, 1'b1, control_fields(1'b0, 1'b0, 4'b0000, 0));
    while (row_word % 8 != 0);
    while (index < 24) begin
      stream_word(span, 1'b0, content_word(packet, index));
      index++;
    end
    stream_word(span, 1'b1, control_fields(1'b0, 1'b0, 4'b1000, 0));
  endfunction

  // Show the receiver an idle row that closes a span inside a burst, then a row with a left-over word
  function automatic void row_close_self_check();
    int captured [2];
    string message [2];
    calendar = '1;
    row_check = 1'b1;
    for (int left_over = 0; left_over < 2; left_over++) begin
      stream_restart();
      capture_failures = 1'b1;
      captured_count = 0;
      captured_message = "";
      row_close_stream(left_over[0]);
      capture_failures = 1'b0;
      captured[left_over] = captured_count;
      message[left_over] = captured_message;
    end
    if (captured[0] != 1 || !has_text(message[0], "no word left over"))
      fail($sformatf("bench: the receiver missed an idle row inside a burst (%0d failures, last: %s)", captured[0],
                     message[0]));
    else
      $display("%s: bench self-check, an idle row inside a burst fails: %s", test_name, message[0]);
    if (captured[1] != 0)
      fail($sformatf("bench: a span closed after a left-over word fails the receiver: %s", message[1]));
    for (int channel = 0; channel < CHANNELS; channel++)
      expect_queue[channel].delete();
    packets_received = 0;
    bursts_received = 0;
    payload_bytes = 0;
    stream_words = 0;
    calendar = '0;
    stream_restart();
  endfunction

  // Runs
  real figure_gbps;

  task automatic bring_up();
    for (int channel = 0; channel < CHANNELS; channel++) begin
      tx_packet[channel] = 0;
      tx_offset[channel] = 0;
      tx_fill[channel] = 1'b0;
      xoff_since[channel] = 0;
    end
    for (int lane = 0; lane < LANES; lane++) begin
      ready_phase[lane] = 0;
      stall_until[lane] = -1;
    end
    check_vectors();
    row_close_self_check();

    // Release the resets one domain at a time
    #20.3;
    rx_rst_n = 1'b1;
    #7.1;
    reg_rst_n = 1'b1;
    #13.3;
    core_rst_n = 1'b1;
    core_in_reset = 1'b0;
    core_hold_edges = 2;
    last_burst_channel = CHANNELS - 1;

    // The register side sees the core leave reset a few reg_clk cycles later
    wait_core(60);
    reg_read_expect(ADDR_ID, ID_VALUE, "ID");
  endtask

  task automatic run_workload();
    longint start_cycle;
    longint start_bytes;
    longint window;
    watchdog_cycles = 12000;
    start_link(2048, 3, '1);
    tx_size_mode = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    wait_core(1000);
    start_cycle = cycle;
    start_bytes = payload_bytes;
    $display("FIGURE window_start_ns %0d", int'($realtime));
    wait_core(6000);
    window = cycle - start_cycle;
    $display("FIGURE window_end_ns %0d", int'($realtime));
    figure_gbps = real'(payload_bytes - start_bytes) * 8.0 / (real'(window) * core_period_ns);
    for (int channel = 0; channel < CHANNELS; channel++)
      if (!channel_has_work(channel))
        fail($sformatf("channel %0d ran out of packets inside the window", channel));
    stop_fill();
    drain(3000);
    check_counters();
    $display("workload: %0d payload bytes in %0d cycles, %0d packets", payload_bytes - start_bytes, window,
             packets_received);
    $display("FIGURE peak_gbps %0d", int'(figure_gbps));
    $display("FIGURE cycles %0d", cycle);
    if (figure_gbps < 500.0)
      fail($sformatf("payload rate %.1f Gb/s under the 500 Gb/s of the specification (throughput)", figure_gbps));
  endtask

  // One-segment packet on an idle link, returns the latency and the lane of its first word
  int latency_lane;
  int latency_channel;

  task automatic latency_trial(int channel, int unsigned length, int gap, output int latency, output bit collided);
    int packet;
    wait_core(gap);
    packet = new_packet(channel, length);
    tx_queue[channel].push_back(packet);
    while (packet_first_present[packet] < 0 || !receiver_idle())
      wait_core(1);
    latency = int'(packet_first_present[packet] - packet_accept[packet]);
    collided = packet_collided[packet];
    latency_lane = packet_first_lane[packet];
    latency_channel = channel;
  endtask

  // Line-rate sweep: exactly 825 takes in 2,278 cycles (67 bits at 1.0625 GHz against 25.78125 Gb/s)
  localparam int SHARED_TRIALS = 256;
  localparam int STEPPED_SETS = 96;
  localparam int RANDOM_SETS = 360;
  localparam int FIXED_SETS = 4;
  localparam int SET_TRIALS = 8;
  localparam int FIXED_SET_TRIALS = 16;
  localparam int LATENCY_SETTLE = 300;
  localparam int unsigned LINE_STEP = 825;
  localparam int unsigned LINE_PERIOD = 2278;
  localparam int PHASE_BINS = 23;
  localparam int LATENCY_SLOTS = 64;
  localparam int LATENCY_SETS = 4;

  // Phase steps are odd and share no factor with 2,278, so each lane runs through every phase
  int unsigned phase_stride [LANE_SLOTS] = '{101, 211, 307, 401, 503, 601, 709, 809, 907, 1009, 1103, 1201, 1303,
                                            1409, 1511, 1601};

  // Tallies of the line-rate trials, by phase set
  string latency_set_name [LATENCY_SETS] = '{"shared phase", "stepped lane phases", "random lane phases",
                                             "fixed lane phases"};
  int set_trials [LATENCY_SETS];
  int set_clear [LATENCY_SETS];
  int set_worst [LATENCY_SETS];
  int set_collisions [LATENCY_SETS];
  int set_worst_collision [LATENCY_SETS];
  int set_over [LATENCY_SETS];
  int set_histogram [LATENCY_SETS][LATENCY_SLOTS];
  bit [PHASE_BINS-1:0] set_bins_met [LATENCY_SETS][LANE_SLOTS];
  bit [LANE_SLOTS-1:0] set_lanes_met [LATENCY_SETS];

  function automatic void latency_sets_clear();
    for (int set = 0; set < LATENCY_SETS; set++) begin
      set_trials[set] = 0;
      set_clear[set] = 0;
      set_worst[set] = 0;
      set_collisions[set] = 0;
      set_worst_collision[set] = 0;
      set_over[set] = 0;
      set_lanes_met[set] = '0;
      for (int slot = 0; slot < LATENCY_SLOTS; slot++)
        set_histogram[set][slot] = 0;
      for (int lane = 0; lane < LANE_SLOTS; lane++)
        set_bins_met[set][lane] = '0;
    end
  endfunction

  // Count one line-rate trial; a trial that met a metaframe word is kept apart
  function automatic void latency_tally(int set, int latency, bit collided);
    set_trials[set]++;
    if (collided) begin
      set_collisions[set]++;
      if (latency > set_worst_collision[set])
        set_worst_collision[set] = latency;
      return;
    end
    set_clear[set]++;
    set_histogram[set][latency < LATENCY_SLOTS ? latency : LATENCY_SLOTS - 1]++;
    if (latency > set_worst[set])
      set_worst[set] = latency;
    if (latency > 13) begin
      set_over[set]++;
      if (set_over[set] <= 10)
        $display("latency: %s, %0d cycles on channel %0d, first word on lane %0d, phases at the accepting edge %s (of %0d)",
                 latency_set_name[set], latency, latency_channel, latency_lane, accept_phase_list(), LINE_PERIOD);
    end
    for (int lane = 0; lane < LANES; lane++)
      set_bins_met[set][lane][accept_phase[lane] * PHASE_BINS / LINE_PERIOD] = 1'b1;
    if (latency_lane >= 0)
      set_lanes_met[set][latency_lane] = 1'b1;
  endfunction

  function automatic string accept_phase_list();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, lane == 0 ? "" : " ", $sformatf("%0d", accept_phase[lane])};
    return text;
  endfunction

  // Phases of a 12-lane case that took 14 cycles: lane i at 0.293 + 0.110 i of a take period at the accepting edge
  function automatic int unsigned fixed_accept_phase(int lane);
    return ((293 + 110 * lane) % 1000) * LINE_PERIOD / 1000;
  endfunction

  // Choose the idle gap, from min_gap on, that brings the phases to the fixed ones at the accepting edge.
  // The packet is queued after gap edges, offered at the next and accepted at the one after, and the phases
  // advance at every edge before the accepting one. Checking lane 0 is enough because the relative phases
  // were placed with the lane stage stopped.
  task automatic fixed_latency_trial(int min_gap, output int latency, output bit collided);
    int gap;
    gap = min_gap;
    while ((ready_phase[0] + (gap + 1) * LINE_STEP) % LINE_PERIOD != fixed_accept_phase(0))
      gap++;
    latency_trial(18, 15, gap, latency, collided);
    for (int lane = 0; lane < LANES; lane++)
      if (accept_phase[lane] != fixed_accept_phase(lane)) begin
        fail($sformatf("bench: the fixed trial with an idle gap of %0d met lane %0d at phase %0d, not %0d", gap, lane,
                       accept_phase[lane], fixed_accept_phase(lane)));
        break;
      end
  endtask

  // Place one set of phases with the lane stage stopped, then let the lanes settle. A phase moved earlier
  // while a lane runs leaves that lane a word behind until the next restart (Lane port), so phases never
  // change between the trials of a set.
  task automatic latency_phase_set(int set, int index);
    reg_write_checked(ADDR_CONTROL, 0);
    wait_lanes_stopped(3000);
    for (int lane = 0; lane < LANES; lane++)
      case (set)
        0: ready_phase[lane] = (index * 997) % LINE_PERIOD;
        1: ready_phase[lane] = (index * phase_stride[lane] + lane * 190) % LINE_PERIOD;
        2: ready_phase[lane] = random_below(LINE_PERIOD);
        default: ready_phase[lane] = (fixed_accept_phase(lane) + index * LINE_PERIOD / FIXED_SETS) % LINE_PERIOD;
      endcase
    enable_again();
    wait_core(LATENCY_SETTLE);
  endtask

  // Trials at the phases of one set; vary the idle time, size and channel
  task automatic latency_set_trials(int set, int index);
    for (int trial = 0; trial < SET_TRIALS; trial++) begin
      int number;
      int latency;
      bit collided;
      number = index * SET_TRIALS + trial;
      if (set == 2)
        latency_trial(random_below(CHANNELS), 1 + random_below(64), 30 + random_below(67), latency, collided);
      else
        latency_trial((number * 13) % CHANNELS, 1 + (number * 37) % 64, 30 + (number * 29) % 67, latency, collided);
      latency_tally(set, latency, collided);
    end
  endtask

  // Row positions judged, one for each group of 4 lanes at 12 lanes and of 8 lanes at 16
  localparam int ROW_STEP = LANES % 8 == 0 ? 8 : 4;
  localparam int ROW_POSITIONS = LANES / ROW_STEP;

  // Find a first data word in every group
  function automatic void judge_row_positions(bit [LANE_SLOTS-1:0] lanes_met);
    for (int position = 0; position < ROW_POSITIONS; position++)
      if (((lanes_met >> (position * ROW_STEP)) & ((1 << ROW_STEP) - 1)) == 0)
        fail($sformatf("bench: over the line-rate sets the first data word reached only lanes %b, none of lanes %0d to %0d",
                       lanes_met[LANES-1:0], position * ROW_STEP, position * ROW_STEP + ROW_STEP - 1));
  endfunction

  // Feed the row check the first data words of every row position, then of all but the last
  function automatic void row_position_self_check();
    bit [LANE_SLOTS-1:0] lanes_met;
    int full_count;
    lanes_met = '0;
    for (int position = 0; position < ROW_POSITIONS; position++)
      lanes_met[1 + position * ROW_STEP] = 1'b1;
    capture_failures = 1'b1;
    captured_count = 0;
    captured_message = "";
    judge_row_positions(lanes_met);
    full_count = captured_count;
    lanes_met[1 + (ROW_POSITIONS - 1) * ROW_STEP] = 1'b0;
    judge_row_positions(lanes_met);
    capture_failures = 1'b0;
    if (full_count != 0 || captured_count != 1 || !has_text(captured_message, "reached only"))
      fail($sformatf("bench: the row position check took %0d and %0d failures for every position and one missing",
                     full_count, captured_count - full_count));
    else
      $display("%s: bench self-check, the row position check flags a missing position: %s", test_name,
               captured_message);
  endfunction

  task automatic run_latency();
    int worst_ready;
    int collisions_ready;
    int worst_line;
    int worst_lanes;
    int worst_linerate_collision;
    int line_sets;
    bit [LANE_SLOTS-1:0] lanes_met;
    longint start_cycle;
    realtime start_time;
    line_sets = 1 + STEPPED_SETS + RANDOM_SETS + FIXED_SETS;
    watchdog_cycles = 20000 + (1000 + LATENCY_SETTLE) * line_sets
                      + 130 * (SHARED_TRIALS + SET_TRIALS * (STEPPED_SETS + RANDOM_SETS))
                      + (130 + LINE_PERIOD) * FIXED_SETS * FIXED_SET_TRIALS;
    start_link(64, 3, '1);
    wait_core(100);

    // Every lane ready, arrival swept over the 64-word metaframe
    worst_ready = 0;
    collisions_ready = 0;
    for (int trial = 0; trial < 90; trial++) begin
      int latency;
      bit collided;
      latency_trial(trial % CHANNELS, 64, 3 + (trial * 7) % 11, latency, collided);
      if (latency > worst_ready)
        worst_ready = latency;
      collisions_ready += collided;
    end
    $display("latency: every lane ready, 90 trials, %0d met a metaframe word, worst %0d cycles", collisions_ready,
             worst_ready);
    if (collisions_ready == 0)
      fail("the every-ready sweep never met a metaframe word");

    // Use 256-word metaframes at the line rate. Every restart opens a new metaframe, and a set runs for about
    // 1,000 cycles after it, so a longer metaframe would put no metaframe word inside any trial.
    reg_write_checked(ADDR_CONTROL, 0);
    wait_lanes_stopped(3000);
    reg_write_checked(ADDR_METAFRAME_LENGTH, 256);
    ready_mode = READY_LINE;
    ready_step = LINE_STEP;
    ready_period = LINE_PERIOD;
    latency_sets_clear();
    start_cycle = cycle;
    start_time = $realtime;

    // One phase shared by every lane, moved between trials. Every lane moves with the others, so none falls
    // behind the rest, and these trials come first, before any lane has had a phase of its own.
    latency_phase_set(0, 0);
    for (int trial = 0; trial < SHARED_TRIALS; trial++) begin
      int latency;
      bit collided;
      for (int lane = 0; lane < LANES; lane++)
        ready_phase[lane] = (trial * 997) % LINE_PERIOD;
      latency_trial((trial * 13) % CHANNELS, 1 + (trial * 37) % 64, 30 + (trial * 29) % 67, latency, collided);
      latency_tally(0, latency, collided);
    end
    $display("latency: %0d shared-phase trials done at cycle %0d, worst %0d", SHARED_TRIALS, cycle, set_worst[0]);

    // Stepped phases, each lane by a stride of its own
    for (int index = 0; index < STEPPED_SETS; index++) begin
      latency_phase_set(1, index);
      latency_set_trials(1, index);
      if ((index + 1) % 32 == 0)
        $display("latency: %0d stepped-phase sets done at cycle %0d, worst so far %0d", index + 1, cycle,
                 set_worst[1]);
    end

    // A random phase for each lane
    for (int index = 0; index < RANDOM_SETS; index++) begin
      latency_phase_set(2, index);
      latency_set_trials(2, index);
      if ((index + 1) % 60 == 0)
        $display("latency: %0d random-phase sets done at cycle %0d, worst so far %0d, %0d over 13", index + 1, cycle,
                 set_worst[2], set_over[2]);
    end

    // Fixed phases at the accepting edge, each set started at another point of the take period
    for (int index = 0; index < FIXED_SETS; index++) begin
      latency_phase_set(3, index);
      for (int trial = 0; trial < FIXED_SET_TRIALS; trial++) begin
        int latency;
        bit collided;
        fixed_latency_trial(30 + index * FIXED_SET_TRIALS + trial, latency, collided);
        latency_tally(3, latency, collided);
      end
    end
    $display("latency: fixed lane phases %s at the accepting edge, %0d sets of %0d trials, worst %0d cycles",
             accept_phase_list(), FIXED_SETS, FIXED_SET_TRIALS, set_worst[3]);
    ready_mode = READY_ALL;
    ready_step = 100;
    ready_period = 276;
    for (int lane = 0; lane < LANES; lane++)
      ready_phase[lane] = 0;

    // Report each set, with its latency counts
    for (int set = 0; set < LATENCY_SETS; set++) begin
      string counts;
      counts = "";
      for (int slot = 0; slot < LATENCY_SLOTS; slot++)
        if (set_histogram[set][slot] != 0)
          counts = {counts, $sformatf(" %0d:%0d", slot, set_histogram[set][slot])};
      $display("latency: line rate, %s, %0d trials, %0d clear of metaframe words, worst %0d cycles, %0d over 13; %0d met a metaframe word, worst %0d",
               latency_set_name[set], set_trials[set], set_clear[set], set_worst[set], set_over[set],
               set_collisions[set], set_worst_collision[set]);
      $display("latency: line rate, %s, trials by latency (cycles:trials)%s", latency_set_name[set], counts);
    end
    $display("latency: %0d line-rate trials in %0d phase sets, %0d cycles (%.0f ns of simulated time)",
             set_trials[0] + set_trials[1] + set_trials[2] + set_trials[3], line_sets, cycle - start_cycle,
             $realtime - start_time);

    // The sweep itself: every lane met every part of its take period in each set, and the first data words of
    // the sets together met every row position of the stripe (rows of eight words on 12 lanes start on lanes
    // 0, 8 and 4 in turn). The shared set is not held to the row positions on its own, because with every lane
    // in step the striper chooses where the idle words fall, and at 12 lanes it starts no burst row on lane 8.
    row_position_self_check();
    lanes_met = '0;
    for (int set = 0; set < 3; set++) begin
      if (set_clear[set] == 0 || set_collisions[set] == 0)
        fail($sformatf("the line-rate sweep with %s missed either clear trials or metaframe words",
                       latency_set_name[set]));
      $display("latency: line rate, %s, first data words on lanes %b", latency_set_name[set],
               set_lanes_met[set][LANES-1:0]);
      lanes_met |= set_lanes_met[set];
      for (int lane = 0; lane < LANES; lane++)
        if (set_bins_met[set][lane] != '1)
          fail($sformatf("bench: with %s lane %0d met only phase bins %b of its take period", latency_set_name[set],
                         lane, set_bins_met[set][lane]));
    end
    $display("latency: line rate, shared, stepped and random phases, first data words on lanes %b",
             lanes_met[LANES-1:0]);
    judge_row_positions(lanes_met);
    if (set_clear[3] == 0)
      fail("bench: every fixed-phase trial met a metaframe word");

    drain(1000);
    check_counters();
    worst_lanes = set_worst[1];
    for (int set = 2; set < LATENCY_SETS; set++)
      if (set_worst[set] > worst_lanes)
        worst_lanes = set_worst[set];
    worst_line = set_worst[0] > worst_lanes ? set_worst[0] : worst_lanes;
    worst_linerate_collision = 0;
    for (int set = 0; set < LATENCY_SETS; set++)
      if (set_worst_collision[set] > worst_linerate_collision)
        worst_linerate_collision = set_worst_collision[set];
    $display("FIGURE latency_shared_phase_cycles %0d", set_worst[0]);
    $display("FIGURE latency_lane_phases_cycles %0d", worst_lanes);
    $display("FIGURE idle_latency_cycles %0d", worst_ready > worst_line ? worst_ready : worst_line);
    $display("FIGURE linerate_collision_cycles %0d", worst_linerate_collision);
    if (worst_ready > 13)
      fail($sformatf("idle-link latency %0d cycles with every lane ready, the limit is 13 (latency)", worst_ready));
    for (int set = 0; set < LATENCY_SETS; set++)
      if (set_worst[set] > 13)
        fail($sformatf("idle-link latency %0d cycles at the line rate with %s (%0d of %0d clear trials over), the limit is 13 (latency)",
                       set_worst[set], latency_set_name[set], set_over[set], set_clear[set]));
  endtask

  // Core reset in traffic, then accesses in the first cycle after
  task automatic run_reset_core();
    logic [31:0] data;
    int seg_wait;
    longint accepted;
    watchdog_cycles = 45000;
    start_link(2048, 3, '1);
    tx_size_mode = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    wait_core(1000);

    // Reset twice in traffic with half the channels XOFF and their queues almost full.
    // The two calendars are complements, so every channel holds rows at one reset and
    // then carries fresh packets.
    for (int round = 0; round < 2; round++) begin
      logic [31:0] xon_mask;
      int waited;
      xon_mask = round == 0 ? 32'h3333_3333 : 32'hCCCC_CCCC;
      // Hold the XOFF queues until they are almost full
      load_calendar(xon_mask);
      waited = 0;
      while ((seg_afull | xon_mask) != '1 && waited < 2000) begin
        wait_core(10);
        waited += 10;
      end
      if ((seg_afull | xon_mask) != '1)
        fail($sformatf("seg_afull %h: the XOFF channels did not fill before the core reset", seg_afull));

      // Reset in mid-cycle with an offered segment waiting; the ports may still move up to the third edge
      accepted = packets_received;
      core_reset(6, round == 0 ? 0.6 : 0.3);
      $display("reset_core: core reset at cycle %0d after %0d packets, %0d lost, queues %h almost full", cycle,
               accepted, lost_packets, ~xon_mask);
      $display("reset_core: %0d segments and %0d lane words moved after core_rst_n fell so far", window_segments,
               window_words);

      // A request raised just after the reset is held until the core is ready, then answered
      fork
        begin
          reg_access(1'b0, ADDR_ID, 32'd0, data);
          if (data != ID_VALUE)
            fail($sformatf("read of ID raised in the first reg_clk cycle after a core reset returned %h", data));
        end
        begin
          seg_wait = 0;
          accepted = segments_accepted;
          while (segments_accepted == accepted && seg_wait < 12) begin
            wait_core(1);
            seg_wait++;
          end
          if (segments_accepted == accepted)
            fail("the segment offered across the core reset was not taken within 12 cycles");
          if (seg_afull != 0)
            fail($sformatf("seg_afull %h just after a core reset, which empties every queue", seg_afull));
        end
      join
      reg_read_expect(ADDR_XON, xon_mask, "XON after a core reset (calendar runs on)");
      reg_read_expect(ADDR_CONTROL, 0, "CONTROL after a core reset");
      reg_read_expect(ADDR_BURST_MAX, 256, "BURST_MAX after a core reset");
      start_link(2048, 3, '1);
      wait_core(800);
    end

    // Core reset inside the acknowledge window of a read and of a write
    stop_fill();
    drain(3000);
    for (int trial = 0; trial < 48; trial++) begin
      bit write;
      real delay;
      write = trial[0];
      delay = 1.3 * (trial / 2);
      if (write)
        reg_write_checked(ADDR_BURST_SHORT, 40);
      fork
        begin
          reg_access(write, write ? ADDR_BURST_SHORT : ADDR_ID, 48, data);
          if (!write && data != ID_VALUE && data != 0)
            fail($sformatf("read of ID cut by a core reset returned %h", data));
        end
        begin
          @(posedge reg_req);
          #(delay);

          // Keep clear of a core edge, where the bench and the design would race
          if ($realtime - core_edge_time < 0.05 || $realtime - core_edge_time > core_period_ns - 0.05)
            #0.1;
          core_reset_assert();
          #3.7;
          @(posedge core_clk);
          #0.6;
          core_reset_release();
        end
      join
      wait_core(100);
      reg_read_expect(ADDR_BURST_SHORT, 32, $sformatf("BURST_SHORT after a core reset %.1f ns into a %s", delay,
                                                       write ? "write" : "read"));
    end
    $display("reset_core: 48 register accesses cut by a core reset");

    reset_core_short_pulse();
    reset_core_held_requests();

    // Traffic after the last reset, on the link that the held CONTROL write started
    for (int index = 0; index < 200; index++)
      send_packet(random_below(CHANNELS), pick_length(1));
    drain(4000);
    check_counters();
  endtask

  // A 4 ns core reset between two reg_clk edges, one or more periods before reg_ack of a write would rise
  task automatic reset_core_short_pulse();
    logic [11:0] addresses [5] = '{ADDR_BURST_SHORT, ADDR_AFULL_ROWS, ADDR_BURST_MAX, ADDR_METAFRAME_LENGTH,
                                   ADDR_DIAG_STATUS};
    logic [31:0] written [5] = '{48, 5, 512, 100, 1};
    logic [31:0] reset_values [5] = '{32, 2, 256, 2048, 3};
    real offsets [3] = '{0.5, 3.0, 5.2};
    logic [31:0] data;
    int ack_after;
    int ran_twice;

    // Time a write on a quiet core
    reg_write_checked(ADDR_BURST_SHORT, 48);
    ack_after = ack_edges;
    reg_write_checked(ADDR_BURST_SHORT, 32);
    $display("reset_core: the host sees reg_ack of a write %0d reg_clk edges after the edge that raised it", ack_after);
    if (ack_after < 4)
      fail($sformatf("reg_ack after %0d edges leaves no period for a pulse before it", ack_after));

    // The earliest period starts at the edge after the one that raised the request
    ran_twice = 0;
    for (int trial = 0; trial < 3 * (ack_after - 2); trial++) begin
      int register;
      int lead;
      longint rises;
      register = trial % 5;
      lead = 1 + trial / 3;
      rises = ack_rises;
      fork
        reg_access(1'b1, addresses[register], written[register], data);
        begin
          // reg_ack would rise at edge ack_after - 1 after the raise; the host sees it one edge later
          @(posedge reg_req);
          repeat (ack_after - 1 - lead) @(posedge reg_clk);
          #(offsets[trial % 3]);
          core_mid_cycle();
          core_reset_assert();
          #4.0;
          core_reset_release();
        end
      join
      wait_core(200);
      if (ack_rises != rises + 1)
        fail($sformatf("%0d acknowledges for a write cut by a 4 ns core reset", ack_rises - rises));
      reg_access(1'b0, addresses[register], 0, data);
      if (data == written[register])
        ran_twice++;
      if (data != reset_values[register])
        fail($sformatf("register %h reads %0d after a 4 ns core reset %0d periods before reg_ack, expected its reset value %0d%s",
                       addresses[register], data, lead, reset_values[register],
                       data == written[register] ? " (the write ran again after the reset)" : ""));
    end
    $display("reset_core: %0d writes cut by a 4 ns core reset 1 to %0d reg_clk periods before reg_ack, %0d ran again",
             3 * (ack_after - 2), ack_after - 2, ran_twice);
  endtask

  // Requests raised while core_rst_n is low, and 20 ns and 60 ns after it rises, take effect
  task automatic reset_core_held_requests();
    logic [31:0] data;

    // Raised 60 ns into a 150 ns reset
    core_mid_cycle();
    core_reset_assert();
    fork
      begin
        #60.0;
        reg_access(1'b1, ADDR_BURST_SHORT, 56, data);
      end
      begin
        #150.0;
        core_mid_cycle();
        core_reset_release();
      end
    join
    void'(note_write(ADDR_BURST_SHORT, 56));
    reg_read_expect(ADDR_BURST_SHORT, 56, "BURST_SHORT written by a request raised during a core reset");

    // Raised 20 ns after a 50 ns reset ends
    core_mid_cycle();
    core_reset_assert();
    #50.0;
    core_mid_cycle();
    core_reset_release();
    #20.0;
    reg_access_now(1'b1, ADDR_AFULL_ROWS, 6, data);
    void'(note_write(ADDR_AFULL_ROWS, 6));
    reg_read_expect(ADDR_AFULL_ROWS, 6, "AFULL_ROWS written by a request raised 20 ns after a core reset");

    // Raised 60 ns after a 50 ns reset ends: CONTROL.ENABLE, which starts the link
    core_mid_cycle();
    core_reset_assert();
    #50.0;
    core_mid_cycle();
    core_reset_release();
    lanes_may_run = 1'b1;
    void'(note_write(ADDR_CONTROL, 32'd1));
    lanes_restart();
    #60.0;
    reg_access_now(1'b1, ADDR_CONTROL, 32'd1, data);
    reg_read(ADDR_CONTROL, data);
    if (data != 1) begin
      fail($sformatf("CONTROL reads %h after a write raised 60 ns after a core reset, the write was lost", data));
      lanes_may_run = 1'b0;
      cfg_enable = 1'b0;
      start_link(2048, 3, '1);
    end
    $display("reset_core: requests raised during and 20 ns and 60 ns after a core reset done at cycle %0d", cycle);
  endtask

  task automatic run_reset_rx();
    longint bursts_at_reset;
    watchdog_cycles = 20000;
    start_link(2048, 3, '1);
    tx_size_mode = 2;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    wait_core(1000);

    // Reset the rx domain in traffic; the calendar clears to XOFF
    @(posedge rx_clk);
    #0.4;
    rx_rst_n = 1'b0;
    calendar_loaded('0);
    bursts_at_reset = bursts_received;
    wait_core(400);
    reg_read_expect(ADDR_XON, 0, "XON during rx_rst_n");
    if (last_accept_cycle < cycle - 50 && afull_seen != '1)
      fail("the segment bus stopped during rx_rst_n");
    $display("reset_rx: %0d bursts finished after the reset", bursts_received - bursts_at_reset);

    // A calendar load in the first rx cycle after the reset ends is ignored
    @(posedge rx_clk);
    #0.4;
    rx_rst_n = 1'b1;
    fc_busy = 1'b1;
    fc_valid = 1'b1;
    fc_xon = 32'h0000_00FF;
    @(posedge rx_clk);
    #0.3;
    fc_valid = 1'b0;
    fc_busy = 1'b0;
    wait_core(30);
    reg_read_expect(ADDR_XON, 0, "XON after a load in the first rx cycle of the reset release");
    load_calendar(32'h0F0F_0F0F);
    wait_core(20);
    reg_read_expect(ADDR_XON, 32'h0F0F_0F0F, "XON after the first load once out of reset");
    wait_core(300);
    load_calendar('1);
    stop_fill();
    drain(6000);
    check_counters();
  endtask

  task automatic run_reset_reg();
    logic [31:0] data;
    int acks_cut;
    watchdog_cycles = 45000;
    acks_cut = 0;
    start_link(2048, 3, '1);
    tx_size_mode = 1;
    tx_gap_percent = 20;
    for (int channel = 0; channel < CHANNELS; channel += 2)
      tx_fill[channel] = 1'b1;
    wait_core(500);
    for (int trial = 0; trial < 16; trial++) begin
      bit write;
      real delay;
      longint accepted;
      write = trial[0];
      delay = 2.5 + 10.3 * (trial / 2);
      reg_write_checked(ADDR_BURST_SHORT, 40);

      // Open a request and reset the reg domain under it
      fork
        begin
          reg_abandon = 1'b0;
          reg_access(write, write ? ADDR_BURST_SHORT : ADDR_BURST_MAX, 48, data);
        end
        begin
          @(posedge reg_req);
          #(delay);
          acks_cut += reg_ack;
          reg_rst_n = 1'b0;
          reg_fall_edges = 0;
          reg_abandon = 1'b1;
          old_burst_short = 40;
          cfg_burst_short = write ? 48 : 40;
          old_until = NEVER;
        end
      join
      // Hold the reset past the third reg_clk edge, by which reg_ack must be 0
      accepted = segments_accepted;
      wait_core(45);
      if (segments_accepted == accepted)
        fail("no segment taken during reg_rst_n");

      // Release and raise a request in the first reg_clk cycle after
      @(posedge reg_clk);
      #2.5;
      reg_rst_n = 1'b1;
      reg_abandon = 1'b0;
      reg_access(1'b0, ADDR_BURST_SHORT, 0, data);
      if (data != 40 && !(write && data == 48))
        fail($sformatf("BURST_SHORT reads %0d after an abandoned %s", data, write ? "write of 48" : "read"));
      cfg_burst_short = data;
      reg_write_checked(ADDR_BURST_SHORT, 56);
      old_burst_short = 40;
      reg_read_expect(ADDR_BURST_SHORT, 56, "BURST_SHORT written after a reg reset");
      old_until = cycle + 200;
    end
    $display("reset_reg: 16 requests cut by a reg reset, %0d of them with reg_ack high", acks_cut);
    if (acks_cut == 0)
      fail("no reg reset fell while reg_ack was high");
    reg_write_checked(ADDR_BURST_SHORT, 32);
    reset_reg_narrow_pulse();
    reset_reg_kept_requests();
    stop_fill();
    drain(6000);
    check_counters();
  endtask

  // A 0.75 ns reg reset under a forwarded read of BURST_MAX. The host drops the read in the same reset,
  // and raises a read of ID or a write after edge 1 once reg_ack is 0.
  task automatic reset_reg_narrow_pulse();
    logic [31:0] data;
    int ack_after;
    int pulses;
    int completed;
    int old_ack [3];
    int leads;
    string outcome;

    // Time a read on a quiet port
    reg_read(ADDR_BURST_MAX, data);
    ack_after = ack_edges;
    leads = ack_after - 1;
    $display("reset_reg: the host sees reg_ack of a read %0d reg_clk edges after the edge that raised it", ack_after);

    pulses = 0;
    completed = 0;
    old_ack = '{0, 0, 0};
    for (int trial = 0; trial < 6 * leads; trial++) begin
      int lead;
      bit write;
      logic [31:0] value;
      lead = 1 + (trial / 2) % leads;
      write = trial[0];

      // Raise the read of BURST_MAX 2 ns after an edge, with the port out of the last reset
      repeat (10) @(posedge reg_clk);
      #2.0;
      reg_addr = ADDR_BURST_MAX;
      reg_write = 1'b0;
      reg_wdata = '0;
      reg_req = 1'b1;
      repeat (lead) @(posedge reg_clk);
      #0.1;

      // Finish a read that completed already in the ordinary way
      if (reg_ack) begin
        completed++;
        data = reg_rdata;
        @(posedge reg_clk);
        #2.0;
        reg_req = 1'b0;
        while (reg_ack)
          @(posedge reg_clk);
        if (data != cfg_burst_max)
          fail($sformatf("BURST_MAX reads %h, expected %0d", data, cfg_burst_max));
        continue;
      end

      // Pulse reg_rst_n for 0.75 ns from 9.9 ns before edge 1, and drop the request with it
      pulses++;
      reg_rst_n = 1'b0;
      reg_req = 1'b0;
      #0.75;
      reg_rst_n = 1'b1;

      // Raise the next request 2 ns after edge 1 or the first later edge at which reg_ack is 0
      @(posedge reg_clk);
      #0.5;
      while (reg_ack) begin
        @(posedge reg_clk);
        #0.5;
      end
      #1.5;
      outcome = $sformatf("raised after a 0.75 ns reg reset that fell %0d edges after a read of BURST_MAX", lead);
      if (write) begin
        value = 3 + trial % 5;
        void'(note_write(ADDR_AFULL_ROWS, value));
        reg_access_now(1'b1, ADDR_AFULL_ROWS, value, data);
        reg_read(ADDR_AFULL_ROWS, data);
        if (data != value)
          fail($sformatf("AFULL_ROWS reads %0d after a write of %0d %s", data, value, outcome));
      end else begin
        reg_access_now(1'b0, ADDR_ID, 32'd0, data);
        if (data != ID_VALUE)
          fail($sformatf("read of ID %s returned %h, expected %h", outcome, data, ID_VALUE));
      end
      old_ack[reg_pulse_ack_edge]++;
      if (write)
        $display("reset_reg: pulse %0d edges after a read of BURST_MAX, old reg_ack at edge %0d (0: none), AFULL_ROWS written %0d reads %0d",
                 lead, reg_pulse_ack_edge, value, data);
      else
        $display("reset_reg: pulse %0d edges after a read of BURST_MAX, old reg_ack at edge %0d (0: none), ID reads %h",
                 lead, reg_pulse_ack_edge, data);
    end
    reg_write_checked(ADDR_AFULL_ROWS, 2);
    $display("reset_reg: %0d narrow reg resets under a forwarded read, %0d reads completed before the pulse; reg_ack rose at edge 1 in %0d, at edge 2 in %0d, not at all in %0d",
             pulses, completed, old_ack[1], old_ack[2], old_ack[0]);
    if (pulses == 0)
      fail("bench: no narrow reg reset fell under an open read");
  endtask

  // Requests that the host keeps up through a 0.75 ns reg reset. The pulse falls after each edge of the
  // request's progress, early and late in the reg_clk cycle, so that the acknowledge of the first forward
  // lands on edge 1, 2 or 3 of the reset or later.
  task automatic reset_reg_kept_requests();
    logic [31:0] data;
    int ack_after;
    int writes;
    int outcomes [5];
    real offsets [2];
    string names [3];
    offsets = '{0.5, 9.0};
    names = '{"read of BURST_MAX", "read of ID", "write of AFULL_ROWS"};

    // Give BURST_MAX a value other than its reset value, and time a read
    reg_write_checked(ADDR_BURST_MAX, 448);
    reg_read_expect(ADDR_BURST_MAX, 448, "BURST_MAX");
    ack_after = ack_edges;

    writes = 0;
    outcomes = '{0, 0, 0, 0, 0};
    for (int lead = 0; lead < ack_after; lead++) begin
      for (int place = 0; place < 2; place++) begin
        for (int kind = 0; kind < 3; kind++) begin
          logic [11:0] address;
          logic [31:0] value;
          logic [31:0] expected;
          int ack_edge;
          string outcome;
          address = kind == 0 ? ADDR_BURST_MAX : kind == 1 ? ADDR_ID : ADDR_AFULL_ROWS;
          expected = kind == 0 ? cfg_burst_max : ID_VALUE;
          value = 0;
          if (kind == 2) begin
            value = 3 + writes % 7;
            writes++;
            void'(note_write(ADDR_AFULL_ROWS, value));
          end

          // Raise the request 2 ns after edge E0 and pulse reg_rst_n in the cycle after edge E0 + lead
          repeat (10) @(posedge reg_clk);
          fork
            reg_access(kind == 2, address, value, data);
            begin
              @(posedge reg_clk);
              repeat (lead) @(posedge reg_clk);
              #(offsets[place]);
              reg_rst_n = 1'b0;
              #0.75;
              reg_rst_n = 1'b1;
            end
          join

          // The host sees reg_ack one edge after it rises, and edge 1 of the reset is E0 + lead + 1.
          // A 0.75 ns pulse has R at edge 3, so no acknowledge may rise at edges 3 to 7.
          ack_edge = ack_edges - 1 - lead;
          if (ack_edge <= 0)
            outcomes[0]++;
          else if (ack_edge <= 2)
            outcomes[ack_edge]++;
          else if (ack_edge <= 7)
            outcomes[3]++;
          else
            outcomes[4]++;
          if (ack_edge >= 3 && ack_edge <= 7)
            fail($sformatf("%s acknowledged at reset edge %0d, inside the reset", names[kind], ack_edge));
          if (ack_edge > 0 && ack_edge <= 2 && reg_pulse_ack_edge != ack_edge)
            fail($sformatf("bench: reg_ack seen at reset edge %0d by the host and at edge %0d by the monitor", ack_edge,
                           reg_pulse_ack_edge));
          outcome = $sformatf("%s kept up through a reg reset %.1f ns after edge %0d of the request, reg_ack at reset edge %0d",
                              names[kind], offsets[place], lead, ack_edge);
          if (kind == 2) begin
            reg_read(ADDR_AFULL_ROWS, data);
            if (data != value)
              fail($sformatf("%s: AFULL_ROWS reads %0d, %0d was written", outcome, data, value));
            $display("reset_reg: %s, %0d written, reads back %0d", outcome, value, data);
          end else begin
            if (data != expected)
              fail($sformatf("%s: reg_rdata %h, expected %h", outcome, data, expected));
            $display("reset_reg: %s, reg_rdata %h", outcome, data);
          end
        end
      end
    end
    reg_write_checked(ADDR_AFULL_ROWS, 2);
    reg_write_checked(ADDR_BURST_MAX, 256);
    $display("reset_reg: %0d requests kept up through a narrow reg reset; reg_ack rose before the reset in %0d, at edge 1 in %0d, at edge 2 in %0d, inside the reset in %0d, after it in %0d",
             6 * ack_after, outcomes[0], outcomes[1], outcomes[2], outcomes[3], outcomes[4]);
    if (outcomes[1] == 0 || outcomes[2] == 0 || outcomes[4] == 0)
      fail("bench: no kept request met the reset with its acknowledge at edge 1, at edge 2 and after the reset");
  endtask

  task automatic run_xon();
    logic [31:0] mask;
    watchdog_cycles = 14000;
    start_link(2048, 2, '1);
    round_robin_windows();
    tx_size_mode = 2;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    wait_core(300);
    for (int step = 0; step < 60; step++) begin
      mask = random32() | random32();
      load_calendar(mask);
      wait_core(40 + random_below(80));
      if (step % 10 == 9)
        reg_read_expect(ADDR_XON, mask, "XON register against the last calendar load");
    end
    load_calendar('1);
    stop_fill();
    drain(6000);
    check_counters();
  endtask

  // Gates of a round-robin window
  localparam int GATE_XON = 0;
  localparam int GATE_ENABLE = 1;
  localparam int GATE_RESET = 2;

  // Queue 1 to packets_most whole packets of length_least to length_most bytes on each channel of the
  // mask, up to 16 rows a queue
  function automatic void order_fill(logic [31:0] channels, int packets_most, int unsigned length_least,
                                     int unsigned length_most);
    for (int channel = 0; channel < CHANNELS; channel++) begin
      int count;
      int unsigned rows;
      if (!channels[channel])
        continue;
      count = 1 + random_below(packets_most);
      rows = 0;
      for (int index = 0; index < count; index++) begin
        int unsigned length;
        length = length_least + random_below(length_most - length_least + 1);
        if (rows + (length + 63) / 64 > 16)
          break;
        rows += (length + 63) / 64;
        send_packet(channel, length);
      end
    end
  endfunction

  // Open the gate on the queued packets and check the order of their bursts. The XON bits of the calendar
  // cross into core_clk one by one and may be seen a cycle apart, so the first burst after XON may go to
  // any channel that has bytes queued and only the bursts after it are held to the order. CONTROL.ENABLE
  // is one register bit, which makes every queued channel eligible at one edge, so there the first burst is
  // checked too, against the last burst before the gate closed, or channel 31 after a core reset.
  task automatic order_release(string label, int gate);
    int waited;
    waited = 0;
    while (!driver_idle() && waited < 2000) begin
      wait_core(5);
      waited += 5;
    end
    if (!driver_idle())
      fail($sformatf("bench: segments of the round-robin window still waiting after %0d cycles", waited));

    // Let the last rows commit
    wait_core(20);
    order_window_open(gate == GATE_XON ? -1 : last_burst_channel, gate == GATE_RESET);
    if (gate == GATE_XON)
      load_calendar('1);
    else
      enable_again();
    drain(4000);
    order_window_close(label);
  endtask

  // Round-robin order over several channel sets and burst lengths, then after a core reset. The windows
  // share one call of each task, because Verilator inlines every call into the main process and the
  // build time grows faster than its size.
  task automatic round_robin_windows();
    int unsigned burst_max;
    int unsigned burst_min;
    int gate;
    string label;
    logic [31:0] channels;
    int packets_most;
    int unsigned length_least;
    int unsigned length_most;
    watchdog_cycles += 10000;
    order_self_check();
    order_skips = 0;
    order_repeats = 0;
    order_one_row = 0;
    order_multi_row = 0;
    order_cut = 0;
    tx_obey_afull = 1'b0;
    for (int window = 0; window < 6; window++) begin
      length_least = 1;
      case (window)
        // Every channel, one packet of up to 16 rows, cut at BURST_MAX 256
        0: begin
          burst_max = 256;
          burst_min = 64;
          gate = GATE_XON;
          channels = '1;
          packets_most = 1;
          length_most = 1024;
          label = "every channel, one packet each, BURST_MAX 256, XON";
        end
        // Most channels, one-row packets
        1: begin
          burst_max = 128;
          burst_min = 64;
          gate = GATE_ENABLE;
          channels = random32() | random32();
          packets_most = 4;
          length_most = 64;
          label = "most channels, one-row packets, BURST_MAX 128, ENABLE";
        end
        // A few channels with long bursts
        2: begin
          burst_max = 960;
          burst_min = 64;
          gate = GATE_XON;
          channels = (random32() & random32()) | 32'h0010_0100;
          packets_most = 3;
          length_most = 640;
          label = "a few channels, BURST_MAX 960, XON";
        end
        // Half the channels at BURST_MIN 256, where the enhancement moves the cuts
        3: begin
          burst_max = 512;
          burst_min = 256;
          gate = GATE_ENABLE;
          channels = random32() | 32'h0000_0003;
          packets_most = 2;
          length_most = 1024;
          label = "half the channels, BURST_MAX 512 BURST_MIN 256, ENABLE";
        end
        // Three-row packets on channels 0, 11 and 31, sent as one row and then two, beside 16 one-row
        // packets on channel 7, which then has the link to itself
        4: begin
          burst_max = 128;
          burst_min = 64;
          gate = GATE_XON;
          channels = 32'h8000_0801;
          packets_most = 1;
          length_least = 129;
          length_most = 192;
          label = "channel 7 backlogged beside 0, 11 and 31, BURST_MAX 128, XON";
        end
        // After a core reset, with channels 0 and 31 queued among others: only a pointer at 31 gives
        // channel 0 first, whatever the channel of the last burst before the reset
        default: begin
          gate = GATE_RESET;
          channels = random32() | 32'h8000_0001;
          packets_most = 2;
          length_most = 512;
          label = "after a core reset, BURST_MAX 256, ENABLE";
        end
      endcase

      // Hold every channel back: XOFF, CONTROL.ENABLE at 0 until the lanes stop, or a core reset
      if (gate == GATE_RESET) begin
        if (last_burst_channel == CHANNELS - 1)
          fail("bench: last burst before the core reset on channel 31, where the reset rule cannot be seen");
        core_reset(6);
        wait_core(60);
      end else begin
        burst_settings(burst_max, burst_min, 0);
        if (gate == GATE_XON) begin
          load_calendar('0);
          wait_core(10);
        end else begin
          reg_write_checked(ADDR_CONTROL, 0);
          wait_lanes_stopped(3000);
        end
      end

      order_fill(channels, packets_most, length_least, length_most);
      if (window == 4)
        for (int index = 0; index < 16; index++)
          send_packet(7, 1 + random_below(64));
      order_release(label, gate);
    end
    tx_obey_afull = 1'b1;

    $display("%s: round-robin windows: %0d bursts checked, %0d out of order, %0d skipped a channel with nothing queued, %0d repeated the channel before; %0d one-row, %0d longer, %0d cut before the end of their packet",
             test_name, order_checked_total, order_failures_total, order_skips, order_repeats, order_one_row,
             order_multi_row, order_cut);
    if (order_skips == 0 || order_repeats == 0 || order_one_row == 0 || order_multi_row == 0 || order_cut == 0)
      fail("bench: the round-robin windows missed a skip, a repeat, a one-row burst, a longer one or a cut");
  endtask

  // Fill one XOFF channel a row at a time and check seg_afull
  task automatic afull_steps(int unsigned threshold);
    if (threshold != cfg_afull_rows)
      reg_write_checked(ADDR_AFULL_ROWS, threshold);
    tx_obey_afull = 1'b0;
    for (int rows = 1; rows <= 16; rows++) begin
      longint accepted;
      accepted = segments_accepted;
      send_packet(0, 64);
      while (segments_accepted == accepted)
        wait_core(1);
      wait_core(2);
      if (seg_afull[0] != (16 - rows < threshold))
        fail($sformatf("seg_afull[0] %b with %0d rows taken and AFULL_ROWS %0d", seg_afull[0], rows, threshold));
      if (seg_afull[31:1] != 0)
        fail($sformatf("seg_afull %h for empty queues", seg_afull));
    end
    reg_read_expect(ADDR_AFULL, {31'd0, threshold != 0}, "AFULL with queue 0 full");

    // One more segment is taken and then blocks the bus
    begin
      int held;
      send_packet(0, 64);
      for (int index = 0; index < 6; index++)
        send_packet(5, 64);
      wait_core(30);
      held = 0;
      for (int index = 0; index < 50; index++) begin
        if (seg_ready)
          held++;
        wait_core(1);
      end
      if (held != 0)
        fail($sformatf("seg_ready high for %0d of 50 cycles behind a full queue", held));
    end
    load_calendar('1);
    drain(2000);
    load_calendar(32'hFFFF_FFFE);
    wait_core(10);
  endtask

  // Fill all 32 queues from empty behind an all-XOFF calendar and watch every flag in every cycle. Each
  // channel takes 16 rows in packets of packet_rows segments, sent whole, so one-row packets interleave
  // the channels and 16-row packets take one channel back to back.
  task automatic afull_all_channels(int unsigned threshold, int unsigned packet_rows);
    longint accepted;
    int waited;
    burst_settings(threshold > 12 ? 128 : 256, 64, threshold);
    load_calendar('0);
    wait_core(10);

    // Fill without looking at seg_afull, up to exactly 16 rows a queue
    afull_watch_start('1, threshold);
    tx_obey_afull = 1'b0;
    tx_whole_packets = 1'b1;
    accepted = segments_accepted;
    for (int round = 0; round < 16 / packet_rows; round++)
      for (int channel = 0; channel < CHANNELS; channel++)
        send_packet(channel, 64 * packet_rows);
    waited = 0;
    while (!driver_idle() && waited < 2000) begin
      wait_core(1);
      waited++;
    end
    wait_core(3);
    if (segments_accepted - accepted != 16 * CHANNELS)
      fail($sformatf("%0d of %0d segments taken into XOFF queues after %0d cycles", segments_accepted - accepted,
                     16 * CHANNELS, waited));
    for (int channel = 0; channel < CHANNELS; channel++)
      if (afull_taken[channel] != 16)
        fail($sformatf("queue %0d took %0d rows, 16 were sent", channel, afull_taken[channel]));
    reg_read_expect(ADDR_AFULL, threshold != 0 ? '1 : '0, "AFULL with every queue full");
    $display("%s: AFULL_ROWS %0d, %0d-segment packets: 32 XOFF queues filled from empty in %0d cycles, seg_afull of every channel checked in every cycle, %0d flag errors",
             test_name, threshold, packet_rows, waited, afull_flag_errors);

    // Release and empty the queues
    afull_watch = '0;
    tx_whole_packets = 1'b0;
    load_calendar('1);
    drain(3000);
  endtask

  task automatic run_full();
    watchdog_cycles = 22000;
    start_link(2048, 3, 32'hFFFF_FFFE);
    wait_core(20);
    afull_steps(2);
    afull_steps(5);
    afull_steps(0);
    afull_steps(12);
    reg_write_checked(ADDR_AFULL_ROWS, 2);
    load_calendar('1);
    afull_all_channels(1, 1);
    afull_all_channels(6, 4);
    afull_all_channels(14, 16);
    burst_settings(256, 64, 2);

    // Jumbo packets through 16-row queues with seg_afull obeyed
    tx_obey_afull = 1'b1;
    for (int setting = 0; setting < 3; setting++) begin
      int unsigned burst_max;
      int unsigned burst_min;
      int unsigned afull_rows;
      burst_max = setting == 0 ? 256 : setting == 1 ? 960 : 512;
      burst_min = setting == 2 ? 256 : 64;
      afull_rows = setting == 0 ? 2 : setting == 1 ? 1 : 5;
      reg_write_checked(ADDR_AFULL_ROWS, 0);
      reg_write_checked(ADDR_BURST_MIN, 64);
      reg_write_checked(ADDR_BURST_MAX, burst_max);
      reg_write_checked(ADDR_BURST_MIN, burst_min);
      reg_write_checked(ADDR_AFULL_ROWS, afull_rows);
      for (int channel = 0; channel < 4; channel++) begin
        send_packet(channel * 9, 9216);
        send_packet(channel * 9, 9216 - 1 - random_below(64));
      end
      for (int index = 0; index < 20; index++)
        send_packet(1 + random_below(4), pick_length(1));
      drain(4000);
      $display("full: jumbo packets done at BURST_MAX %0d BURST_MIN %0d AFULL_ROWS %0d", burst_max, burst_min,
               afull_rows);
    end
    check_counters();
    afull_sweep();
  endtask

  // Write BURST_MAX, BURST_MIN and AFULL_ROWS in an order that no refusal rule stops
  task automatic burst_settings(int unsigned burst_max, int unsigned burst_min, int unsigned afull_rows);
    if (cfg_afull_rows != 0)
      reg_write_checked(ADDR_AFULL_ROWS, 0);
    if (cfg_burst_min != 64)
      reg_write_checked(ADDR_BURST_MIN, 64);
    if (cfg_burst_max != burst_max)
      reg_write_checked(ADDR_BURST_MAX, burst_max);
    if (cfg_burst_min != burst_min)
      reg_write_checked(ADDR_BURST_MIN, burst_min);
    if (afull_rows != 0)
      reg_write_checked(ADDR_AFULL_ROWS, afull_rows);
    if (cfg_burst_max != burst_max || cfg_burst_min != burst_min || cfg_afull_rows != afull_rows)
      fail($sformatf("bench: BURST_MAX %0d BURST_MIN %0d AFULL_ROWS %0d refused", burst_max, burst_min, afull_rows));
  endtask

  // One XOFF channel filled by a switch core that offers a segment only while seg_afull of that cycle is 0,
  // then packets on an XON channel, which must leave while the first stays XOFF
  task automatic afull_case(int blocked, int open, int unsigned burst_max, int unsigned burst_min,
                            int unsigned threshold);
    int waited;
    longint received;
    burst_settings(burst_max, burst_min, threshold);
    load_calendar(~(32'd1 << blocked));
    wait_core(10);

    // Fill the XOFF channel back to back
    afull_watch_start(CHANNELS'(1) << blocked, threshold);
    tx_size_mode = 4;
    tx_fill[blocked] = 1'b1;
    waited = 0;
    while (!seg_afull[blocked] && waited < 200) begin
      wait_core(1);
      waited++;
    end
    wait_core(20);
    if (!seg_afull[blocked])
      fail($sformatf("seg_afull[%0d] still 0 after %0d cycles of segments at AFULL_ROWS %0d", blocked, waited,
                     threshold));

    // Packets on the XON channel, up to four segments each
    received = packets_received;
    for (int index = 0; index < 8; index++)
      send_packet(open, 1 + random_below(256));
    waited = 0;
    while ((expect_queue[open].size() != 0 || channel_has_work(open)) && waited < 1000) begin
      wait_core(10);
      waited += 10;
    end
    if (expect_queue[open].size() != 0 || channel_has_work(open))
      fail($sformatf("channel %0d: packets still waiting %0d cycles after they were queued, with channel %0d XOFF and %0d rows taken at AFULL_ROWS %0d",
                     open, waited, blocked, afull_taken[blocked], threshold));
    $display("%s: AFULL_ROWS %0d, BURST_MAX %0d, BURST_MIN %0d: XOFF channel %0d took %0d rows, %0d flag errors; channel %0d sent %0d of 8 packets in %0d cycles",
             test_name, threshold, burst_max, burst_min, blocked, afull_taken[blocked], afull_flag_errors, open,
             packets_received - received, waited);

    // Release the XOFF channel
    afull_watch = '0;
    tx_fill[blocked] = 1'b0;
    load_calendar('1);
    drain(3000);
  endtask

  // Every AFULL_ROWS that the registers accept, over several channel pairs
  task automatic afull_sweep();
    watchdog_cycles = cycle + 40000;
    tx_obey_afull = 1'b1;
    tx_afull_now = 1'b1;
    afull_case(0, 1, 960, 64, 1);
    afull_case(13, 5, 960, 64, 1);
    afull_case(31, 2, 960, 64, 1);
    afull_case(20, 4, 512, 256, 5);
    for (int threshold = 1; threshold <= 14; threshold++)
      afull_case((7 * threshold + 3) % CHANNELS, (7 * threshold + 12 + 2 * threshold) % CHANNELS, 128, 64, threshold);
    burst_settings(256, 64, 2);
    tx_afull_now = 1'b0;
    check_counters();
  endtask

  task automatic run_afull();
    watchdog_cycles = 40000;
    start_link(2048, 3, '1);
    afull_sweep();
  endtask

  task automatic run_gaps();
    watchdog_cycles = 12000;
    start_link(100, 0, '1);
    tx_size_mode = 1;
    tx_gap_percent = 30;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    for (int index = 0; index < 36; index++)
      inject_queue.push_back(1 + index % 3);
    wait_core(5000);
    stop_fill();
    drain(4000);
    check_counters();
    reg_write_checked(ADDR_STATUS, 32'h1);
    reg_read_expect(ADDR_STATUS, 0, "STATUS after clearing SEG_ERROR");
    $display("gaps: %0d protocol errors injected, %0d packets", errors_injected, packets_received);
  endtask

  task automatic run_linerate();
    watchdog_cycles = 30000;
    xon_window = 600;
    run_bubbles();
    tx_size_mode = 1;
    tx_gap_percent = 10;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    wait_core(3000);
    stall_percent = 20;
    wait_core(3000);
    stall_percent = 0;
    stop_fill();
    drain(8000);
    check_counters();
    count_idle_bubbles();
    count_steady_bubbles();
  endtask

  // Idle-link windows at the line rate
  function automatic string phase_list();
    string text;
    text = "";
    for (int lane = 0; lane < LANES; lane++)
      text = {text, lane == 0 ? "" : " ", $sformatf("%0d", ready_phase[lane])};
    return text;
  endfunction

  // The words that the line rate allows in a window, less four metaframe words and two words not yet
  // destriped on each lane. A window is shorter than a metaframe, so a lane crosses at most one metaframe
  // boundary, whose diagnostic, synchronization, scrambler state and skip words the stream count leaves out.
  // Lanes read at one rate stay within a word of each other, so fewer than two words a lane are taken and
  // not yet destriped when a window ends.
  function automatic longint words_allowed(int cycles);
    return longint'(cycles) * LANES * ready_step / ready_period - 6 * LANES;
  endfunction

  function automatic void judge_window(string label, int cycles, longint words, longint bubbles,
                                       longint ready_cycles, bit count_words);
    if (bubbles != 0)
      fail($sformatf("%s: %0d bubbles in %0d ready lane-cycles, every lane must present a word at every line-rate ready (Lane port)",
                     label, bubbles, ready_cycles));
    if (count_words && words < words_allowed(cycles))
      fail($sformatf("%s: %0d words in %0d cycles, under the %0d that the line rate allows (Lane port)", label, words,
                     cycles, words_allowed(cycles)));
  endfunction

  // Let the lanes settle at the phases set, then count. With packets, a one-segment packet of 1 to 64
  // bytes arrives every 30 to 70 cycles from the start of the settling time, and only bubbles count.
  task automatic idle_window(string label, int cycles, bit packets);
    string phases;
    longint start_words;
    longint words;
    longint next_send;
    longint settled;
    longint window_end;
    phases = phase_list();
    next_send = cycle;
    settled = cycle + 50;
    window_end = settled + cycles;
    while (cycle < window_end) begin
      if (packets && cycle >= next_send) begin
        send_packet(random_below(CHANNELS), 1 + random_below(64));
        next_send = cycle + 30 + random_below(41);
      end
      if (cycle == settled) begin
        start_words = stream_words;
        bubble_count = 0;
        ready_count = 0;
        bubble_watch = 1'b1;
      end
      wait_core(1);
    end
    bubble_watch = 1'b0;
    words = stream_words - start_words;
    $display("%s: %s, %0d lanes at the line rate, phases %s, %0d cycles: %0d words, %0d bubbles in %0d ready lane-cycles",
             test_name, label, LANES, phases, cycles, words, bubble_count, ready_count);
    judge_window(label, cycles, words, bubble_count, ready_count, !packets);
  endtask

  // Put lanes 4 and 5 ahead of the others. A lane set ready_step higher, modulo ready_period, reaches
  // ready_period one cycle sooner, so lane 5 is ready one cycle before the shared phase and lane 4 two.
  function automatic void lanes_ahead(int unsigned shared);
    for (int lane = 0; lane < LANES; lane++)
      ready_phase[lane] = shared;
    ready_phase[5] = (shared + ready_step) % ready_period;
    ready_phase[4] = (shared + 2 * ready_step) % ready_period;
  endfunction

  function automatic void random_phases();
    for (int lane = 0; lane < LANES; lane++)
      ready_phase[lane] = random_below(ready_period);
  endfunction

  task automatic count_idle_bubbles();
    int unsigned group_phase [4][3] = '{'{0, 0, 0}, '{0, 92, 184}, '{0, 184, 92}, '{138, 0, 46}};
    int first_count;
    int short_count;
    string short_message;
    if (!driver_idle() || !receiver_idle())
      fail("bench: the idle-link bubble count started with packets still queued");

    // Give the windows a watchdog of their own, whichever run calls them
    watchdog_cycles = cycle + 16000;

    // Feed the window check a clean window, one word short, then one bubble
    capture_failures = 1'b1;
    captured_count = 0;
    judge_window("self-check", 500, words_allowed(500), 0, 2000, 1'b1);
    first_count = captured_count;
    judge_window("self-check", 500, words_allowed(500) - 1, 0, 2000, 1'b1);
    short_count = captured_count;
    short_message = captured_message;
    judge_window("self-check", 500, words_allowed(500), 1, 2000, 1'b0);
    capture_failures = 1'b0;
    if (first_count != 0 || short_count != 1 || captured_count != 2 || !has_text(short_message, "under")
        || !has_text(captured_message, "bubbles"))
      fail($sformatf("bench: the idle window check took %0d, %0d and %0d failures for a clean window, a short one and a bubble",
                     first_count, short_count - first_count, captured_count - short_count));
    else
      $display("%s: bench self-check, the idle window check flags a short window: %s", test_name, short_message);

    // Groups of four lanes read in step
    for (int setting = 0; setting < 4; setting++) begin
      for (int lane = 0; lane < LANES; lane++)
        ready_phase[lane] = group_phase[setting][(lane / 4) % 3];
      idle_window("idle link, groups in step", 500, 1'b0);
    end

    // A phase for each lane
    for (int setting = 0; setting < 4; setting++) begin
      random_phases();
      idle_window("idle link, a phase for each lane", 500, 1'b0);
    end

    // Lanes 4 and 5 ahead
    lanes_ahead(0);
    idle_window("idle link, lanes 4 and 5 ahead", 500, 1'b0);

    // Repeat with both leading phases wrapped past ready_period
    lanes_ahead(176);
    idle_window("idle link, lanes 4 and 5 ahead", 500, 1'b0);

    // One-segment packets
    random_phases();
    idle_window("one-segment packets", 1000, 1'b1);
    lanes_ahead(0);
    idle_window("one-segment packets, lanes 4 and 5 ahead", 1000, 1'b1);
    drain(3000);
    check_counters();
  endtask

  // Steady-phase windows at the exact line rate. Each set of phases is placed while the lane stage is
  // stopped and is not changed again, so no read comes sooner than the line rate allows.
  localparam int STEADY_RANDOM_SETS = 150;
  localparam int STEADY_SETTLE = 300;
  localparam int STEADY_IDLE_CYCLES = 500;
  localparam int STEADY_PACKET_CYCLES = 500;
  localparam int STEADY_FIXED_SETS = 12;

  // Ready counts in hundredths of a take at a bubble that a 12-lane build showed on an idle link
  int unsigned bubble_case_counts [12] = '{76, 32, 17, 57, 96, 29, 66, 53, 14, 0, 24, 23};
  int unsigned group_thirds [3][3] = '{'{0, 1, 2}, '{0, 2, 1}, '{3, 0, 1}};

  function automatic string steady_phases(int setting);
    case (setting)
      0: begin
        for (int lane = 0; lane < LANES; lane++)
          ready_phase[lane] = 0;
        return "every lane in one phase";
      end
      1, 2, 3: begin
        for (int lane = 0; lane < LANES; lane++)
          ready_phase[lane] = group_thirds[setting - 1][(lane / 4) % 3] * ready_period / 6;
        return "groups of four in step";
      end
      4, 5, 6, 7, 8, 9, 10, 11: begin
        for (int lane = 0; lane < LANES; lane++)
          ready_phase[lane] = bubble_case_counts[lane % 12] * ready_period / 100;
        return $sformatf("12-lane bubble case, ENABLE %0d cycles later", setting - 4);
      end
      default: begin
        random_phases();
        return "a random phase for each lane";
      end
    endcase
  endfunction

  function automatic void judge_steady(string label, string phases, int cycles, longint words, longint bubbles,
                                       longint ready_cycles, int lane, longint at_cycle, string bubble_phases);
    if (bubbles != 0)
      fail($sformatf("%s, phases %s of %0d: %0d bubbles in %0d ready lane-cycles, the first on lane %0d at cycle %0d with phases %s (Lane port)",
                     label, phases, ready_period, bubbles, ready_cycles, lane, at_cycle, bubble_phases));
    if (cycles != 0 && words < words_allowed(cycles))
      fail($sformatf("%s, phases %s of %0d: %0d words in %0d cycles, under the %0d that the line rate allows (Lane port)",
                     label, phases, ready_period, words, cycles, words_allowed(cycles)));
  endfunction

  task automatic steady_window(int window, int setting);
    string label;
    string phases;
    longint start_words;
    longint idle_words;
    longint idle_bubbles;
    longint idle_ready;
    longint next_send;
    longint window_end;

    // Stop the lanes, set the phases, start again
    reg_write_checked(ADDR_CONTROL, 0);
    wait_lanes_stopped(3000);
    label = $sformatf("steady window %0d (%s)", window, steady_phases(setting));
    phases = phase_list();

    // Delay ENABLE for the bubble case, so that its lanes start at eight points of the take period
    if (setting >= 5 && setting < 12)
      wait_core(setting - 4);
    enable_again();
    wait_core(STEADY_SETTLE);

    // Idle link
    first_bubble_lane = -1;
    first_bubble_cycle = -1;
    first_bubble_phases = "";
    bubble_count = 0;
    ready_count = 0;
    start_words = stream_words;
    bubble_watch = 1'b1;
    wait_core(STEADY_IDLE_CYCLES);
    idle_words = stream_words - start_words;
    idle_bubbles = bubble_count;
    idle_ready = ready_count;

    // One-segment packets, counted straight on
    next_send = cycle;
    window_end = cycle + STEADY_PACKET_CYCLES;
    while (cycle < window_end) begin
      if (cycle >= next_send) begin
        send_packet(random_below(CHANNELS), 1 + random_below(64));
        next_send = cycle + 30 + random_below(41);
      end
      wait_core(1);
    end
    bubble_watch = 1'b0;
    $display("%s: %s, phases %s of %0d: idle %0d cycles, %0d words, %0d bubbles in %0d ready lane-cycles; with packets %0d cycles, %0d bubbles in %0d",
             test_name, label, phases, ready_period, STEADY_IDLE_CYCLES, idle_words, idle_bubbles, idle_ready,
             STEADY_PACKET_CYCLES, bubble_count - idle_bubbles, ready_count - idle_ready);
    judge_steady(label, phases, STEADY_IDLE_CYCLES, idle_words, bubble_count, ready_count, first_bubble_lane,
                 first_bubble_cycle, first_bubble_phases);
    drain(3000);
  endtask

  task automatic count_steady_bubbles();
    int windows;
    int failed_windows;
    int errors_before;
    int first_count;
    int short_count;
    string short_message;
    longint start_cycle;
    if (!driver_idle() || !receiver_idle())
      fail("bench: the steady-phase windows started with packets still queued");
    windows = STEADY_FIXED_SETS + STEADY_RANDOM_SETS;
    ready_step = LINE_STEP;
    ready_period = LINE_PERIOD;
    watchdog_cycles = cycle + 5000 + windows * (STEADY_SETTLE + STEADY_IDLE_CYCLES + STEADY_PACKET_CYCLES + 1500);
    start_cycle = cycle;

    // Feed the check a clean window, one word short, then a bubble
    capture_failures = 1'b1;
    captured_count = 0;
    judge_steady("self-check", "0", 500, words_allowed(500), 0, 2000, -1, -1, "");
    first_count = captured_count;
    judge_steady("self-check", "0", 500, words_allowed(500) - 1, 0, 2000, -1, -1, "");
    short_count = captured_count;
    short_message = captured_message;
    judge_steady("self-check", "0", 500, words_allowed(500), 1, 2000, 7, 1234, "5");
    capture_failures = 1'b0;
    if (first_count != 0 || short_count != 1 || captured_count != 2 || !has_text(short_message, "under")
        || !has_text(captured_message, "lane 7 at cycle 1234"))
      fail($sformatf("bench: the steady window check took %0d, %0d and %0d failures for a clean window, a short one and a bubble",
                     first_count, short_count - first_count, captured_count - short_count));
    else
      $display("%s: bench self-check, the steady window check names the first bubble: %s", test_name,
               captured_message);

    // Fixed settings first, then random ones
    failed_windows = 0;
    for (int window = 0; window < windows; window++) begin
      errors_before = error_count;
      steady_window(window, window < STEADY_FIXED_SETS ? window : STEADY_FIXED_SETS);
      failed_windows += error_count != errors_before;
    end
    $display("%s: %0d steady-phase windows in %0d cycles, %0d failed", test_name, windows, cycle - start_cycle,
             failed_windows);
    ready_step = 100;
    ready_period = 276;
    check_counters();
  endtask

  // Count the cycles in which a started lane is ready and presents no word
  task automatic count_bubbles(int unsigned length, int unsigned burst_short, int cycles);
    string phases;
    if (ready_phase[1] == ready_phase[0])
      phases = "equal";
    else
      phases = "spread";
    bubble_count = 0;
    bubble_watch = 1'b1;
    wait_core(cycles);
    bubble_watch = 1'b0;
    $display("%s: %0d-byte packets at BURST_SHORT %0d, %0d lanes at the line rate (%s phases), %0d cycles: %0d bubbles",
             test_name, length, burst_short, LANES, phases, cycles, bubble_count);
    if (bubble_count != 0)
      fail($sformatf("%0d bubbles on lanes at the line rate with every channel backlogged (lanes never run dry)",
                     bubble_count));
  endtask

  // Every channel backlogged and every lane at the line rate, with 65-byte packets, then 8-byte ones
  task automatic run_bubbles();
    int waited;
    int started;
    int first_short;
    bit old_queued;
    watchdog_cycles = 30000;
    ready_mode = READY_LINE;
    for (int lane = 0; lane < LANES; lane++)
      ready_phase[lane] = (lane * 97) % 276;

    // Feed the count a started lane that is ready with no word, then lanes that all present a word
    capture_failures = 1'b1;
    captured_count = 0;
    lane_payload_words[LANES - 1] = 1;
    watch_bubbles({1'b1, {(LANES - 1){1'b0}}}, '0);
    watch_bubbles('1, '1);
    capture_failures = 1'b0;
    lane_payload_words[LANES - 1] = 0;
    if (captured_count != 1 || bubble_count != 1 || !has_text(captured_message, "bubble"))
      fail($sformatf("bench: the bubble count missed a ready lane with no word (%0d failures, %0d bubbles)",
                     captured_count, bubble_count));
    else
      $display("%s: bench self-check, the bubble count flags a ready lane with no word: %s", test_name,
               captured_message);
    bubble_count = 0;
    reg_write_checked(ADDR_BURST_SHORT, 64);

    // Fill the queues with ENABLE at 0, then start the stream on them
    tx_size_mode = 5;
    tx_fixed_length = 65;
    tx_gap_percent = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    waited = 0;
    while (seg_afull != '1 && waited < 1000) begin
      wait_core(10);
      waited += 10;
    end
    start_link(1024, 1, '1);

    // A lane has started once it has sent a payload word
    waited = 0;
    do begin
      wait_core(1);
      waited++;
      started = 0;
      for (int lane = 0; lane < LANES; lane++)
        started += lane_payload_words[lane] != 0;
    end while (started < LANES && waited < 500);
    if (started < LANES)
      fail($sformatf("only %0d lanes sent a payload word within 500 cycles of ENABLE", started));
    count_bubbles(65, 64, 3000);

    // Switch to 8-byte packets at BURST_SHORT 32 with every lane in one ready phase, and count once the
    // 65-byte packets have left
    first_short = next_packet;
    for (int lane = 0; lane < LANES; lane++)
      ready_phase[lane] = 0;
    tx_fixed_length = 8;
    reg_write_checked(ADDR_BURST_SHORT, 32);
    waited = 0;
    do begin
      wait_core(10);
      waited += 10;
      old_queued = 1'b0;
      for (int channel = 0; channel < CHANNELS; channel++)
        if (expect_queue[channel].size() != 0 && expect_queue[channel][0] < first_short)
          old_queued = 1'b1;
    end while (old_queued && waited < 3000);
    count_bubbles(8, 32, 2000);
    stop_fill();
    drain(6000);
    check_counters();
  endtask

  task automatic run_regs();
    watchdog_cycles = 50000;
    reg_read_expect(ADDR_ID, ID_VALUE, "ID");
    reg_read_expect(ADDR_CONTROL, 0, "CONTROL reset value");
    reg_read_expect(ADDR_STATUS, 0, "STATUS reset value");
    reg_read_expect(ADDR_BURST_MAX, 256, "BURST_MAX reset value");
    reg_read_expect(ADDR_BURST_SHORT, 32, "BURST_SHORT reset value");
    reg_read_expect(ADDR_BURST_MIN, 64, "BURST_MIN reset value");
    reg_read_expect(ADDR_AFULL_ROWS, 2, "AFULL_ROWS reset value");
    reg_read_expect(ADDR_METAFRAME_LENGTH, 2048, "METAFRAME_LENGTH reset value");
    reg_read_expect(ADDR_DIAG_STATUS, 3, "DIAG_STATUS reset value");
    reg_read_expect(ADDR_SEG_COUNT, 0, "SEG_COUNT reset value");
    reg_read_expect(ADDR_PACKET_COUNT, 0, "PACKET_COUNT reset value");
    reg_read_expect(ADDR_BURST_COUNT, 0, "BURST_COUNT reset value");
    reg_read_expect(ADDR_ERROR_COUNT, 0, "ERROR_COUNT reset value");
    reg_write_checked(ADDR_DIAG_STATUS, 0);
    reg_read_expect(ADDR_DIAG_STATUS, 0, "DIAG_STATUS written while disabled");
    reg_write_checked(ADDR_METAFRAME_LENGTH, 8191);
    reg_read_expect(ADDR_METAFRAME_LENGTH, 8191, "METAFRAME_LENGTH written while disabled");
    reg_write_checked(ADDR_METAFRAME_LENGTH, 2048);
    start_link(2048, 3, '1);
    tx_size_mode = 1;
    tx_gap_percent = 30;
    for (int channel = 0; channel < CHANNELS; channel += 4)
      tx_fill[channel] = 1'b1;
    check_register_writes();
    enable_cleared_in_traffic();
    stop_fill();
    drain(4000);
    check_counters();
  endtask

  // ENABLE cleared in full traffic at several stripe phases, then set again
  task automatic enable_cleared_in_traffic();
    tx_size_mode = 2;
    tx_gap_percent = 0;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    for (int trial = 0; trial < 6; trial++) begin
      bit held;
      int phase;
      int unsigned metaframe;
      int unsigned diag;
      longint words;
      ready_mode = trial % 2 == 0 ? READY_ALL : READY_LINE;
      wait_core(150 + 53 * trial);

      // Every lane sent words of the stream and began a metaframe since ENABLE rose
      for (int lane = 0; lane < LANES; lane++)
        if (rx_sync_words[lane] == 0 || lane_payload_words[lane] == 0)
          fail($sformatf("lane %0d: %0d metaframes begun and %0d payload words since ENABLE rose", lane,
                         rx_sync_words[lane], lane_payload_words[lane]));

      // Clear ENABLE; with the lanes held the lane stage cannot stop, so its settings stay refused
      held = trial % 3 == 0;
      hold_lanes = held;
      phase = int'(stream_words % LANES);
      reg_write_checked(ADDR_CONTROL, 0);
      if (held) begin
        reg_write_checked(ADDR_METAFRAME_LENGTH, 1024);
        reg_write_checked(ADDR_DIAG_STATUS, 1);
        reg_read_expect(ADDR_METAFRAME_LENGTH, cfg_metaframe, "METAFRAME_LENGTH written before the lanes stopped");
        reg_read_expect(ADDR_DIAG_STATUS, cfg_diag, "DIAG_STATUS written before the lanes stopped");
        reg_read_expect(ADDR_STATUS, {30'd0, status_refused, status_seg_error}, "STATUS after writes before the lanes stopped");
        reg_write_checked(ADDR_STATUS, 32'h2);
        hold_lanes = 1'b0;
      end

      // The lanes stop at a whole stripe, after a control word
      wait_lanes_stopped(3000);
      words = lane_payload_words[0];
      for (int lane = 1; lane < LANES; lane++)
        if (lane_payload_words[lane] != words)
          fail($sformatf("lanes stopped apart: lane 0 sent %0d words since ENABLE rose, lane %0d sent %0d", words, lane,
                         lane_payload_words[lane]));
      if (last_was_data)
        fail("the stream stopped after a data word, with its CRC24 span open");
      $display("regs: ENABLE cleared, raised at stripe phase %0d, lanes %s, stopped after %0d stream words at cycle %0d",
               phase, held ? "held" : "free", stream_words, cycle);

      // Now the lane settings are taken
      metaframe = cfg_metaframe == 2048 ? 1024 : 2048;
      diag = 1 + trial % 3;
      reg_write_checked(ADDR_METAFRAME_LENGTH, metaframe);
      reg_write_checked(ADDR_DIAG_STATUS, diag);
      reg_read_expect(ADDR_METAFRAME_LENGTH, metaframe, "METAFRAME_LENGTH written once the lanes stopped");
      reg_read_expect(ADDR_DIAG_STATUS, diag, "DIAG_STATUS written once the lanes stopped");
      reg_read_expect(ADDR_STATUS, {30'd0, status_refused, status_seg_error}, "STATUS after writes once the lanes stopped");
      enable_again();
    end
    wait_core(400);
    for (int lane = 0; lane < LANES; lane++)
      if (rx_sync_words[lane] == 0)
        fail($sformatf("lane %0d began no metaframe after ENABLE was set again", lane));
    ready_mode = READY_ALL;
  endtask

  // Bursts of three rows and more among short ones, with every lane ready, so
  // that the read stream runs dry inside long bursts after rows left over
  task automatic bursts_run_dry();
    int unsigned maxima [3] = '{192, 576, 960};
    longint bursts_before;
    for (int setting = 0; setting < 3; setting++) begin
      reg_write_checked(ADDR_BURST_MIN, 64);
      reg_write_checked(ADDR_BURST_MAX, maxima[setting]);
      tx_size_mode = 1;
      for (int channel = 0; channel < CHANNELS; channel++)
        tx_fill[channel] = 1'b1;
      bursts_before = bursts_received;
      wait_core(1500);
      stop_fill();
      drain(4000);
      $display("bursts: mixed packets under BURST_MAX %0d with every lane ready, %0d bursts", maxima[setting],
               bursts_received - bursts_before);
    end
    reg_write_checked(ADDR_BURST_MAX, 256);
  endtask

  task automatic run_bursts();
    int line;
    watchdog_cycles = 24000;
    rule4_self_check();
    start_link(2048, 3, '1);
    tx_obey_afull = 1'b0;
    reg_write_checked(ADDR_AFULL_ROWS, 0);
    line = 0;
    while (line < cut_lines) begin
      int first;
      int unsigned burst_max;
      int unsigned burst_min;
      burst_max = cut_max[line];
      burst_min = cut_min[line];
      reg_write_checked(ADDR_BURST_MIN, 64);
      reg_write_checked(ADDR_BURST_MAX, burst_max);
      reg_write_checked(ADDR_BURST_MIN, burst_min);

      // Queue whole packets under XOFF, then let them go
      load_calendar('0);
      wait_core(60);
      first = line;
      while (line < cut_lines && cut_max[line] == burst_max && cut_min[line] == burst_min && line - first < CHANNELS) begin
        int packet;
        packet = new_packet(line - first, cut_length[line]);
        packet_cut_line[packet] = line;
        tx_queue[line - first].push_back(packet);
        line++;
      end
      while (!driver_idle())
        wait_core(5);
      wait_core(10);
      order_window_open(-1, 1'b0);
      load_calendar('1);
      drain(3000);
      order_window_close($sformatf("burst table lines %0d to %0d, BURST_MAX %0d BURST_MIN %0d, XON", first, line - 1,
                                   burst_max, burst_min));
    end
    $display("bursts: %0d of %0d packets cut as the model cuts them", cuts_checked - cuts_differ, line);
    if (cuts_checked != line)
      fail($sformatf("only %0d of %0d packets of the burst table were seen", cuts_checked, line));

    bursts_run_dry();

    // Short packets against BURST_SHORT 64
    reg_write_checked(ADDR_BURST_SHORT, 64);
    for (int index = 0; index < 120; index++)
      send_packet(index % CHANNELS, 1 + random_below(24));
    drain(3000);

    // Channels 1 and 2 backlogged with 8-byte packets: every gap is padded up to seven words
    gaps_checked = 0;
    gaps_at_minimum = 0;
    smallest_gap = 1000;
    tx_size_mode = 5;
    tx_fixed_length = 8;
    tx_fill[1] = 1'b1;
    tx_fill[2] = 1'b1;
    wait_core(1500);
    stop_fill();
    drain(3000);
    $display("bursts: 8-byte packets on channels 1 and 2 at BURST_SHORT 64, %0d gaps checked, %0d at the minimum of 7, smallest %0d",
             gaps_checked, gaps_at_minimum, smallest_gap);
    if (gaps_checked < 200)
      fail($sformatf("only %0d gaps between burst control words checked with channels 1 and 2 backlogged", gaps_checked));
    check_counters();
  endtask

  task automatic run_review();
    longint start_cycle;
    longint start_segments;
    real rate;
    watchdog_cycles = 16000;
    start_link(2048, 3, '1);

    // Channels in step: packets on channels 1, 2 and 3 in turn
    for (int size = 0; size < 2; size++) begin
      tx_whole_packets = 1'b1;
      tx_size_mode = size == 0 ? 3 : 4;
      for (int channel = 1; channel <= 3; channel++)
        tx_fill[channel] = 1'b1;
      wait_core(300);
      start_cycle = cycle;
      start_segments = segments_accepted;
      wait_core(600);
      rate = real'(segments_accepted - start_segments) / real'(cycle - start_cycle);
      stop_fill();
      drain(2000);
      tx_whole_packets = 1'b0;
      $display("review: %0d-segment packets on channels 1 to 3 in turn move %.3f rows a cycle", 2 - size, rate);

      // Reads and writes that meet on one bank hold two-segment packets to 2/3 of a row a cycle
      if (size == 0 && rate < 0.75)
        fail($sformatf("two-segment packets on channels in step move only %.3f rows a cycle", rate));
    end

    // Fill queues 1 to 4 with one-row packets under XOFF, then read them while more rows commit
    tx_obey_afull = 1'b0;
    reg_write_checked(ADDR_AFULL_ROWS, 1);
    load_calendar(32'hFFFF_FFE1);
    wait_core(10);
    for (int index = 0; index < 16; index++)
      for (int channel = 1; channel <= 4; channel++)
        send_packet(channel, 1 + random_below(64));
    while (!driver_idle())
      wait_core(5);
    wait_core(10);
    if (seg_afull != 32'h0000_001E)
      fail($sformatf("seg_afull %h with queues 1 to 4 full and AFULL_ROWS 1", seg_afull));
    for (int index = 0; index < 16; index++)
      for (int channel = 1; channel <= 4; channel++)
        send_packet(channel, 1 + random_below(64));
    load_calendar('1);
    drain(2000);
    reg_write_checked(ADDR_AFULL_ROWS, 2);
    tx_obey_afull = 1'b1;

    // Three-segment packet with seg_valid low before the last segment
    for (int trial = 0; trial < 12; trial++) begin
      tx_end_pause = 1 + trial / 6;
      send_packet(trial % 4, 129 + 5 * trial);
      drain(500);
    end
    tx_end_pause = 0;

    // METAFRAME_LENGTH written in traffic is refused
    tx_size_mode = 1;
    for (int channel = 0; channel < CHANNELS; channel++)
      tx_fill[channel] = 1'b1;
    wait_core(200);
    reg_write_checked(ADDR_METAFRAME_LENGTH, 100);
    reg_read_expect(ADDR_METAFRAME_LENGTH, 2048, "METAFRAME_LENGTH after a write in traffic");
    reg_read_expect(ADDR_STATUS, 2, "STATUS after a refused METAFRAME_LENGTH");
    reg_write_checked(ADDR_STATUS, 2);
    wait_core(800);
    stop_fill();
    drain(4000);
    check_counters();
  endtask

  // Main sequence
  initial begin
    #0.1;
    bring_up();
    $display("%s: out of reset at cycle %0d", test_name, cycle);
    case (test_name)
      "workload": run_workload();
      "latency": run_latency();
      "reset_core": run_reset_core();
      "reset_rx": run_reset_rx();
      "reset_reg": run_reset_reg();
      "xon": run_xon();
      "full": run_full();
      "afull": run_afull();
      "gaps": run_gaps();
      "linerate": run_linerate();
      "regs": run_regs();
      "bursts": run_bursts();
      "review": run_review();
      "bubbles": begin
        run_bubbles();
        count_idle_bubbles();
        count_steady_bubbles();
      end
      default: fail($sformatf("unknown run %s", test_name));
    endcase
    finish_run();
  end

endmodule
