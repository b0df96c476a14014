// ILTX scan shift test
`timescale 1ns/1ps
module iltx_scan_shift_tb;

  localparam int LANES = 12;
  localparam int CHAINS = 24;
  localparam int MAX_CYCLES = 8192;
  localparam int MIN_COMPARED = 128;

  logic core_clk = 1'b0;
  logic rx_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic [CHAINS-1:0] scan_in = '0;
  wire [CHAINS-1:0] scan_out;

  wire seg_ready;
  wire [31:0] seg_afull;
  wire [LANES*67-1:0] lane_data;
  wire [LANES-1:0] lane_valid;
  wire [575:0] rxp_out_data;
  wire reg_ack;
  wire [31:0] reg_rdata;

  iltx dut (
    .core_clk     (core_clk),
    .rx_clk       (rx_clk),
    .reg_clk      (reg_clk),
    .core_rst_n   (1'b1),
    .rx_rst_n     (1'b1),
    .reg_rst_n    (1'b1),
    .scan_en      (1'b1),
    .test_mode    (1'b1),
    .scan_in      (scan_in),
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

  // Bits sent into and seen out of each chain, one per shift cycle
  logic [MAX_CYCLES-1:0] sent [32];
  logic [MAX_CYCLES-1:0] seen [32];
  logic [31:0] moved;
  logic [31:0] lfsr = 32'h1;
  integer cycles;
  integer failures = 0;

  // Step a 32-bit Galois LFSR
  function automatic logic [31:0] next_lfsr(input logic [31:0] value);
    return value[0] ? (value >> 1) ^ 32'h80200003 : value >> 1;
  endfunction

  // Pulse one clock with new scan inputs, sampling scan_out before the edge
  task automatic shift(input int clock, input int cycle);
    logic [CHAINS-1:0] held;
    held = scan_out;
    for (int chain = 0; chain < CHAINS; chain++) begin
      lfsr = next_lfsr(lfsr);
      scan_in[chain] = lfsr[0];
    end
    #5;
    for (int chain = 0; chain < CHAINS; chain++) begin
      sent[chain][cycle] = scan_in[chain];
      seen[chain][cycle] = scan_out[chain];
      if (scan_out[chain] !== held[chain]) moved[chain] = 1'b1;
    end
    case (clock)
      0: core_clk = 1'b1;
      1: rx_clk = 1'b1;
      default: reg_clk = 1'b1;
    endcase
    #5;
    core_clk = 1'b0;
    rx_clk = 1'b0;
    reg_clk = 1'b0;
  endtask

  // Find the delay and polarity from scan_in to scan_out of one chain
  task automatic measure(input int chain, output int length, output int polarity);
    bit match;
    length = -1;
    polarity = 0;
    for (int delay = 0; delay <= cycles - MIN_COMPARED && length < 0; delay++) begin
      for (int invert = 0; invert < 2 && length < 0; invert++) begin
        match = 1'b1;
        for (int cycle = delay; cycle < cycles && match; cycle++) begin
          if (seen[chain][cycle] !== (sent[chain][cycle - delay] ^ invert[0])) match = 1'b0;
        end
        if (match) begin
          length = delay;
          polarity = invert;
        end
      end
    end
  endtask

  function automatic int clock_of(input int chain);
    return chain < 20 ? 0 : (chain < 23 ? 1 : 2);
  endfunction

  initial begin
    string clock_names [3] = '{"core_clk", "rx_clk", "reg_clk"};
    int length;
    int polarity;

    if (!$value$plusargs("cycles=%d", cycles)) cycles = 4096;
    if (cycles > MAX_CYCLES || cycles < 2 * MIN_COMPARED) begin
      $display("scan-shift: FAIL, %0d shift cycles is outside 256 to %0d", cycles, MAX_CYCLES);
      $finish;
    end
    $display("scan-shift: test_mode 1, scan_en 1, resets released, %0d cycles a clock", cycles);

    // Let the end inverters settle; scan_out read at time 0 is not yet driven
    #10;

    // Shift each clock's chains alone; the other chains must hold still
    for (int clock = 0; clock < 3; clock++) begin
      $display("scan-shift: shifting the %s chains", clock_names[clock]);
      moved = '0;
      for (int cycle = 0; cycle < cycles; cycle++) begin
        shift(clock, cycle);
      end
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (clock_of(chain) == clock) begin
          measure(chain, length, polarity);
          if (length < 0) begin
            $display("scan-shift: chain %0d length none, FAIL, no delay and polarity match scan_out", chain);
            failures++;
          end else begin
            $display("scan-shift: chain %0d length %0d polarity %s", chain, length,
                     polarity ? "inverting" : "non-inverting");
          end
        end else if (moved[chain]) begin
          $display("scan-shift: chain %0d FAIL, scan_out moved on %s", chain, clock_names[clock]);
          failures++;
        end
      end
    end

    if (failures == 0) begin
      $display("scan-shift: simulation done, every chain matched");
    end else begin
      $display("scan-shift: simulation FAIL, %0d chain problems", failures);
    end
    $finish;
  end

endmodule
