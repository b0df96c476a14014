// ILTX four-state reset check
`timescale 1ns/1ps
module iltx_reset_x_tb;

  localparam int LANES = 12;
  localparam int CHAINS = 24;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b0;
  logic rx_rst_n = 1'b0;
  logic reg_rst_n = 1'b0;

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
    .seg_valid    (1'b0),
    .seg_ready    (seg_ready),
    .seg_data     (512'd0),
    .seg_channel  (5'd0),
    .seg_start    (1'b0),
    .seg_end      (1'b0),
    .seg_empty    (6'd0),
    .seg_afull    (seg_afull),
    .lane_data    (lane_data),
    .lane_valid   (lane_valid),
    .lane_ready   ({LANES{1'b1}}),
    .rxp_in_data  (576'd0),
    .rxp_out_data (rxp_out_data),
    .fc_valid     (1'b0),
    .fc_xon       (32'd0),
    .reg_req      (1'b0),
    .reg_write    (1'b0),
    .reg_addr     (12'd0),
    .reg_wdata    (32'd0),
    .reg_ack      (reg_ack),
    .reg_rdata    (reg_rdata)
  );

  // Run the three clocks apart
  always #0.4705 core_clk = ~core_clk;
  always #0.5 rx_clk = ~rx_clk;
  always #5 reg_clk = ~reg_clk;

  integer unknown = 0;
  integer samples = 0;
  integer data_unknown;

  // Count the unknown bits of one control output, naming the first few
  task automatic check(input string name, input logic [63:0] value, input integer width);
    for (int bit_index = 0; bit_index < width; bit_index++) begin
      if ($isunknown(value[bit_index])) begin
        if (unknown < 20) begin
          $display("reset-x: UNKNOWN %s[%0d] = %b at %0t", name, bit_index, value[bit_index], $realtime);
        end
        unknown = unknown + 1;
      end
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

  initial begin
    $timeformat(-9, 1, " ns", 0);
    $display("reset-x: inputs idle, scan_en and test_mode low, resets held for 40 ns");
    #40;
    core_rst_n = 1'b1;
    rx_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    $display("reset-x: resets released at 40 ns");

    // Sample the control outputs before each core clock edge for 200 ns
    $display("reset-x: checking seg_ready, seg_afull[31:0], lane_valid[%0d:0], reg_ack, scan_out[%0d:0] from 60 to 260 ns",
             LANES - 1, CHAINS - 1);
    #20;
    repeat (212) begin
      @(negedge core_clk);
      check("seg_ready", {63'd0, seg_ready}, 1);
      check("seg_afull", {32'd0, seg_afull}, 32);
      check("lane_valid", {52'd0, lane_valid}, LANES);
      check("reg_ack", {63'd0, reg_ack}, 1);
      check("scan_out", {40'd0, scan_out}, CHAINS);
      samples++;
    end

    // Report the data buses, which may stay unknown
    data_unknown = 0;
    for (int lane = 0; lane < LANES; lane++) begin
      data_unknown += count_unknown({957'd0, lane_data[lane*67 +: 67]}, 67);
    end
    $display("reset-x: data outputs unknown at the end (not judged): lane_data %0d of %0d, rxp_out_data %0d of 576, reg_rdata %0d of 32",
             data_unknown, LANES * 67, count_unknown({448'd0, rxp_out_data}, 576), count_unknown({992'd0, reg_rdata}, 32));

    if (samples == 212 && unknown == 0) begin
      $display("reset-x: PASS, no control output bit unknown in %0d samples", samples);
    end else begin
      $display("reset-x: FAIL, %0d unknown control output bits in %0d samples", unknown, samples);
    end
    $finish;
  end

endmodule
