// ILTX four-state reset check
`timescale 1ns/1ps
module iltx_reset_x_tb;

  localparam int LANES = 12;
  localparam int CHAINS = 24;
  localparam real CORE_PERIOD = 0.941;
  localparam real RX_PERIOD = 1.0;
  localparam real REG_PERIOD = 10.0;
  localparam logic [31:0] ID_VALUE = 32'h494C_5458;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;
  logic rx_rst_n = 1'b1;
  logic reg_rst_n = 1'b1;

  logic seg_valid = 1'b0;
  logic [511:0] seg_data = '0;
  logic [4:0] seg_channel = '0;
  logic seg_start = 1'b0;
  logic seg_end = 1'b0;
  logic [5:0] seg_empty = '0;
  logic fc_valid = 1'b0;
  logic [31:0] fc_xon = '0;
  logic reg_req = 1'b0;
  logic reg_write = 1'b0;
  logic [11:0] reg_addr = '0;
  logic [31:0] reg_wdata = '0;

  wire seg_ready;
  wire [31:0] seg_afull;
  wire [LANES*67-1:0] lane_data;
  wire [LANES-1:0] lane_valid;
  wire [575:0] rxp_out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;
  wire [CHAINS-1:0] scan_out;

  iltx dut (
    .core_clk     (core_clk),
    .rx_clk       (rx_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (core_rst_n),
    .rx_rst_n     (rx_rst_n),
    .reg_rst_n    (reg_rst_n),
    .scan_en      (1'b0),
    .test_mode    (1'b0),
    .scan_in      ({CHAINS{1'b0}}),
    .scan_out     (scan_out),
    .seg_valid    (seg_valid),
    .seg_ready    (seg_ready),
    .seg_data     (seg_data),
    .seg_channel  (seg_channel),
    .seg_start    (seg_start),
    .seg_end      (seg_end),
    .seg_empty    (seg_empty),
    .seg_afull    (seg_afull),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_ready   ({LANES{1'b1}}),
    .rxp_in_data  (576'd0),
    .rxp_out_data (rxp_out_data),
    .fc_valid     (fc_valid),
    .fc_xon       (fc_xon),
    .reg_req      (reg_req),
    .reg_write    (reg_write),
    .reg_addr     (reg_addr),
    .reg_wdata    (reg_wdata),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Run the three clocks apart
  always #(CORE_PERIOD / 2) core_clk = ~core_clk;
  always #(RX_PERIOD / 2) rx_clk = ~rx_clk;
  always #(REG_PERIOD / 2) reg_clk = ~reg_clk;

  string sequence_name = "held";
  integer unknown = 0;
  integer samples = 0;
  integer unknown_cycles = 0;
  integer faults = 0;
  integer lane_words = 0;
  bit checking = 1'b0;
  realtime check_from = 0;

  // Outputs by name, with the samples in which each had an unknown bit
  localparam int OUTPUTS = 7;
  string output_names [OUTPUTS] = '{"seg_ready", "seg_afull", "lane_valid", "reg_ack", "scan_out", "lane_data",
                                    "reg_rdata"};
  integer unknown_samples [OUTPUTS] = '{0, 0, 0, 0, 0, 0, 0};
  realtime first_unknown [OUTPUTS];
  realtime last_unknown [OUTPUTS];

  // Count the unknown bits of one output, naming the first few
  task automatic check(input integer output_index, input string name, input logic [66:0] value,
                       input integer width);
    bit seen;
    seen = 1'b0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown < 20) begin
          $display("reset-x: UNKNOWN %s[%0d] = %b at %0t", name, bit_index, value[bit_index], $realtime);
        end
        unknown = unknown + 1;
        seen = 1'b1;
      end
    end
    if (seen) begin
      if (unknown_samples[output_index] == 0) begin
        first_unknown[output_index] = $realtime;
      end
      last_unknown[output_index] = $realtime;
      unknown_samples[output_index]++;
    end
  endtask

  // Count the unknown bits of a data bus
  function automatic integer count_unknown(input logic [1023:0] value, input integer width);
    integer count = 0;
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) count++;
    end
    return count;
  endfunction

  function automatic void fault(input string message);
    if (faults < 20) begin
      $display("reset-x: %s at %0t", message, $realtime);
    end
    faults = faults + 1;
  endfunction

  // Sample the outputs before each core clock edge, lane data only where valid and read data only with reg_ack
  always @(negedge core_clk) begin
    if (checking) begin
      check(0, "seg_ready", {66'd0, seg_ready}, 1);
      check(1, "seg_afull", {35'd0, seg_afull}, 32);
      check(2, "lane_valid", {55'd0, lane_valid}, LANES);
      check(3, "reg_ack", {66'd0, reg_ack}, 1);
      check(4, "scan_out", {43'd0, scan_out}, CHAINS);
      for (int lane = 0; lane < LANES; lane++) begin
        if (lane_valid[lane] === 1'b1) begin
          check(5, $sformatf("lane_data[%0d]", lane), lane_data[lane*67 +: 67], 67);
        end
      end
      if (reg_ack === 1'b1) begin
        check(6, "reg_rdata", {35'd0, reg_rdata}, 32);
      end
      samples++;

      // Stop 300 cycles into a failure, long enough for the outputs that follow the first to show
      unknown_cycles += unknown != 0;
      if (unknown_cycles >= 300) begin
        $display("reset-x: stopped 300 samples after the first unknown output");
        verdict();
      end
    end
  end

  always @(posedge core_clk) begin
    if (checking) begin
      for (int lane = 0; lane < LANES; lane++) begin
        lane_words += lane_valid[lane] === 1'b1;
      end
    end
  end

  // Four-phase register access, raised after a reg_clk edge
  task automatic reg_access(input bit write, input logic [11:0] address, input logic [31:0] value,
                            output logic [31:0] data);
    integer waited;
    string kind;
    kind = "read";
    if (write) kind = "write";
    data = 'x;
    @(posedge reg_clk);
    #2;
    if ($isunknown(reg_ack)) begin
      fault($sformatf("reg_ack unknown, %s of %h not raised", kind, address));
      return;
    end
    reg_addr = address;
    reg_write = write;
    reg_wdata = value;
    reg_req = 1'b1;
    waited = 0;
    while (reg_ack !== 1'b1 && waited < 40) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
    data = reg_rdata;
    if (reg_ack !== 1'b1) begin
      fault($sformatf("no reg_ack for the %s of %h", kind, address));
    end
    reg_req = 1'b0;
    waited = 0;
    while (reg_ack !== 1'b0 && waited < 40) begin
      @(posedge reg_clk);
      #1;
      waited++;
    end
  endtask

  // One-segment packet, offered after a core edge until it is taken
  task automatic send_segment(input integer channel, input integer bytes);
    integer waited;
    @(posedge core_clk);
    #0.2;
    if ($isunknown(seg_ready)) begin
      fault($sformatf("seg_ready unknown, segment for channel %0d not offered", channel));
      return;
    end
    seg_valid = 1'b1;
    seg_channel = channel[4:0];
    seg_start = 1'b1;
    seg_end = 1'b1;
    seg_empty = 64 - bytes;
    for (int word = 0; word < 16; word++) begin
      seg_data[32 * word +: 32] = 32'h9E37_79B9 * (channel * 16 + word + 1);
    end
    waited = 0;
    do begin
      @(posedge core_clk);
      waited++;
    end while (seg_ready !== 1'b1 && waited < 200);
    if (seg_ready !== 1'b1) begin
      fault($sformatf("segment for channel %0d not taken in %0d cycles", channel, waited));
    end
    #0.2;
    seg_valid = 1'b0;
  endtask

  // Load the calendar at one rx edge
  task automatic load_calendar(input logic [31:0] mask);
    @(posedge rx_clk);
    #0.2;
    fc_valid = 1'b1;
    fc_xon = mask;
    @(posedge rx_clk);
    #0.2;
    fc_valid = 1'b0;
  endtask

  // Give the verdict as the last report
  task automatic verdict();
    for (int output_index = 0; output_index < OUTPUTS; output_index++) begin
      if (unknown_samples[output_index] != 0) begin
        $display("reset-x: %s unknown in %0d samples from %0t to %0t", output_names[output_index],
                 unknown_samples[output_index], first_unknown[output_index], last_unknown[output_index]);
      end
    end
    if (samples > 0 && unknown == 0 && faults == 0) begin
      $display("reset-x: PASS, sequence %s, no output bit unknown in %0d samples", sequence_name, samples);
    end else begin
      $display("reset-x: FAIL, sequence %s, %0d unknown output bits in %0d samples, %0d other faults", sequence_name,
               unknown, samples, faults);
    end
    $finish;
  endtask

  // Release one reset port by name
  task automatic release_reset(input string name);
    if (name == "core") core_rst_n = 1'b1;
    if (name == "rx") rx_rst_n = 1'b1;
    if (name == "reg") reg_rst_n = 1'b1;
    $display("reset-x: %s_rst_n released at %0t", name, $realtime);
  endtask

  // Eight periods of the reset's own clock
  function automatic real hold_time(input string name);
    if (name == "core") return 8 * CORE_PERIOD;
    if (name == "rx") return 8 * RX_PERIOD;
    return 8 * REG_PERIOD;
  endfunction

  // Wait until a time, starting the check on the way once every reset has acted
  task automatic wait_until(input realtime moment);
    if (!checking && check_from <= moment) begin
      if (check_from > $realtime) begin
        #(check_from - $realtime);
      end
      checking = 1'b1;
      $display("reset-x: every reset has acted, checking from %0t", $realtime);
    end
    if (moment > $realtime) begin
      #(moment - $realtime);
    end
  endtask

  initial begin
    logic [31:0] data;
    string first;
    string second;
    string third;
    realtime fall_time;
    realtime moment;
    $timeformat(-9, 1, " ns", 0);
    void'($value$plusargs("sequence=%s", sequence_name));

    // Resets held from time 0, or falling together at 20 ns and released in an order. Icarus
    // mishandles a case statement on a string, so the names are compared one by one.
    first = "core";
    second = "rx";
    third = "reg";
    if (sequence_name == "core-reg-rx") begin
      second = "reg";
      third = "rx";
    end else if (sequence_name == "rx-core-reg") begin
      first = "rx";
      second = "core";
    end else if (sequence_name == "rx-reg-core") begin
      first = "rx";
      second = "reg";
      third = "core";
    end else if (sequence_name == "reg-core-rx") begin
      first = "reg";
      second = "core";
      third = "rx";
    end else if (sequence_name == "reg-rx-core") begin
      first = "reg";
      third = "core";
    end else if (sequence_name != "held" && sequence_name != "together" && sequence_name != "core-rx-reg") begin
      $display("reset-x: FAIL, no sequence named %s", sequence_name);
      $finish;
    end

    if (sequence_name == "held") begin
      $display("reset-x: sequence held, every flip-flop unknown, resets held from 0 to 40 ns and released together");
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      reg_rst_n = 1'b0;
      check_from = 60;
      #40;
      core_rst_n = 1'b1;
      rx_rst_n = 1'b1;
      reg_rst_n = 1'b1;
      $display("reset-x: resets released at 40 ns");
    end else begin
      $display("reset-x: sequence %s, every flip-flop unknown, clocks running, resets fall together at 20 ns",
               sequence_name);
      #20;
      fall_time = $realtime;
      core_rst_n = 1'b0;
      rx_rst_n = 1'b0;
      reg_rst_n = 1'b0;

      // Every domain has reset its logic by its fourth edge after the fall
      check_from = fall_time + 4 * REG_PERIOD + 2;

      // Together: each held from the fall. In an order: each held from the release before it.
      moment = fall_time + hold_time(first);
      wait_until(moment);
      release_reset(first);
      moment = (sequence_name == "together" ? fall_time : moment) + hold_time(second);
      wait_until(moment);
      release_reset(second);
      moment = (sequence_name == "together" ? fall_time : moment) + hold_time(third);
      wait_until(moment);
      release_reset(third);
    end
    wait_until(check_from);
    $display("reset-x: checking seg_ready, seg_afull, lane_valid, reg_ack, scan_out, lane_data where lane_valid, reg_rdata where reg_ack");

    // Register traffic, raised in the first reg_clk cycle after the resets
    reg_access(1'b0, 12'h000, 32'd0, data);
    if (data !== ID_VALUE) begin
      fault($sformatf("ID reads %h, expected %h", data, ID_VALUE));
    end
    load_calendar(32'hFFFF_FFFF);
    reg_access(1'b1, 12'h004, 32'd1, data);
    $display("reset-x: ID read, ENABLE set at %0t", $realtime);

    // Segment traffic on six channels
    for (int channel = 0; channel < 6; channel++) begin
      send_segment(channel * 5, 64 - 9 * channel);
    end
    #100;
    reg_access(1'b0, 12'h040, 32'd0, data);
    if (data !== 32'd6) begin
      fault($sformatf("SEG_COUNT reads %h after six segments", data));
    end
    $display("reset-x: six segments sent, %0d lane words presented, traffic done at %0t", lane_words, $realtime);
    if (lane_words == 0) begin
      fault("no lane presented a word after ENABLE");
    end

    // Report the pass-through bus, which has no reset and is not judged
    $display("reset-x: at the end (not judged) rxp_out_data has %0d of 576 bits unknown",
             count_unknown({448'd0, rxp_out_data}, 576));
    verdict();
  end

endmodule
