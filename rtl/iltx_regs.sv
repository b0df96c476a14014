// ILTX register file
module iltx_regs
  import iltx_pkg::*;
(
  input  logic                clk,
  input  logic                rst_n,

  // Access from the register port
  input  logic                acc_valid,
  input  logic                acc_write,
  input  logic [11:0]         acc_addr,
  input  logic [31:0]         acc_wdata,
  output logic [31:0]         acc_rdata,

  // Configuration
  output logic                cfg_enable,
  output logic [4:0]          cfg_burst_max_rows,
  output logic [3:0]          cfg_burst_min_rows,
  output logic [3:0]          cfg_burst_short_words,
  output logic [4:0]          cfg_afull_rows,
  output logic [12:0]         cfg_metaframe_len,
  output logic [1:0]          cfg_diag_status,

  // Status
  input  logic                lanes_stopped,
  input  logic [CHANNELS-1:0] xon,
  input  logic [CHANNELS-1:0] seg_afull,
  input  logic                stat_seg_accepted,
  input  logic                stat_seg_error,
  input  logic                stat_packet_sent,
  input  logic                stat_burst_sent
);

  // Register map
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

  // Stored fields, in rows and words where the units use them
  logic        enable;
  logic        seg_error;
  logic        refused;
  logic [3:0]  burst_max_rows;
  logic [2:0]  burst_min_rows;
  logic [3:0]  burst_short_words;
  logic [4:0]  afull_rows;
  logic [12:0] metaframe_len;
  logic [1:0]  diag_status;
  logic [31:0] seg_count;
  logic [31:0] packet_count;
  logic [31:0] burst_count;
  logic [31:0] error_count;

  // Decode writes
  logic write_access;
  logic write_control;
  logic write_status;
  logic write_burst_max;
  logic write_burst_short;
  logic write_burst_min;
  logic write_afull_rows;
  logic write_metaframe_len;
  logic write_diag_status;

  assign write_access = acc_valid & acc_write;
  assign write_control = write_access & (acc_addr == ADDR_CONTROL);
  assign write_status = write_access & (acc_addr == ADDR_STATUS);
  assign write_burst_max = write_access & (acc_addr == ADDR_BURST_MAX);
  assign write_burst_short = write_access & (acc_addr == ADDR_BURST_SHORT);
  assign write_burst_min = write_access & (acc_addr == ADDR_BURST_MIN);
  assign write_afull_rows = write_access & (acc_addr == ADDR_AFULL_ROWS);
  assign write_metaframe_len = write_access & (acc_addr == ADDR_METAFRAME_LENGTH);
  assign write_diag_status = write_access & (acc_addr == ADDR_DIAG_STATUS);

  // Check each written value against its own range
  logic burst_max_in_range;
  logic burst_short_in_range;
  logic burst_min_in_range;
  logic afull_rows_in_range;
  logic metaframe_len_in_range;

  assign burst_max_in_range = (acc_wdata[31:10] == '0) & (acc_wdata[5:0] == '0) & (acc_wdata[9:7] != '0);
  assign burst_short_in_range = (acc_wdata[31:7] == '0) & (acc_wdata[2:0] == '0) & ((acc_wdata[6:5] == 2'b01) | (acc_wdata[6:3] == 4'd8));
  assign burst_min_in_range = (acc_wdata[31:10] == '0) & (acc_wdata[5:0] == '0) & (acc_wdata[9:6] != '0);
  assign afull_rows_in_range = (acc_wdata[31:5] == '0) & (acc_wdata[4:0] <= 5'd16);
  assign metaframe_len_in_range = (acc_wdata[31:13] == '0) & (acc_wdata[12:6] != '0);

  // Check the rules between BURST_MAX, BURST_MIN and AFULL_ROWS as they would stand after the write
  logic [3:0] next_max_rows;
  logic [3:0] next_min_rows;
  logic [4:0] next_afull_rows;
  logic [4:0] next_burst_rows;
  logic [5:0] next_afull_limit;
  logic       burst_rules_met;

  assign next_max_rows = write_burst_max ? acc_wdata[9:6] : burst_max_rows;
  assign next_min_rows = write_burst_min ? acc_wdata[9:6] : {1'b0, burst_min_rows};
  assign next_afull_rows = write_afull_rows ? acc_wdata[4:0] : afull_rows;
  assign next_burst_rows = next_max_rows + next_min_rows;
  assign next_afull_limit = next_burst_rows + next_afull_rows;
  assign burst_rules_met = (next_burst_rows <= 5'd16) & ({next_min_rows, 1'b0} <= {1'b0, next_max_rows}) & (next_afull_limit <= 6'd17);

  // Accept or refuse
  logic accept_burst_max;
  logic accept_burst_short;
  logic accept_burst_min;
  logic accept_afull_rows;
  logic accept_metaframe_len;
  logic accept_diag_status;
  logic refuse;

  assign accept_burst_max = write_burst_max & burst_max_in_range & burst_rules_met;
  assign accept_burst_short = write_burst_short & burst_short_in_range;
  assign accept_burst_min = write_burst_min & burst_min_in_range & burst_rules_met;
  assign accept_afull_rows = write_afull_rows & afull_rows_in_range & burst_rules_met;
  assign accept_metaframe_len = write_metaframe_len & metaframe_len_in_range & ~enable & lanes_stopped;
  assign accept_diag_status = write_diag_status & ~enable & lanes_stopped;

  assign refuse = (write_burst_max & ~accept_burst_max)
                | (write_burst_short & ~accept_burst_short)
                | (write_burst_min & ~accept_burst_min)
                | (write_afull_rows & ~accept_afull_rows)
                | (write_metaframe_len & ~accept_metaframe_len)
                | (write_diag_status & ~accept_diag_status);

  // Configuration registers
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      enable <= 1'b0;
      burst_max_rows <= 4'd4;
      burst_short_words <= 4'd4;
      burst_min_rows <= 3'd1;
      afull_rows <= 5'd2;
      metaframe_len <= 13'd2048;
      diag_status <= 2'b11;
    end else begin
      if (write_control) begin
        enable <= acc_wdata[0];
      end
      if (accept_burst_max) begin
        burst_max_rows <= acc_wdata[9:6];
      end
      if (accept_burst_short) begin
        burst_short_words <= acc_wdata[6:3];
      end
      if (accept_burst_min) begin
        burst_min_rows <= acc_wdata[8:6];
      end
      if (accept_afull_rows) begin
        afull_rows <= acc_wdata[4:0];
      end
      if (accept_metaframe_len) begin
        metaframe_len <= acc_wdata[12:0];
      end
      if (accept_diag_status) begin
        diag_status <= acc_wdata[1:0];
      end
    end
  end

  // Status bits, where a new event wins over a clear in the same cycle
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_error <= 1'b0;
      refused <= 1'b0;
    end else begin
      seg_error <= stat_seg_error | (seg_error & ~(write_status & acc_wdata[0]));
      refused <= refuse | (refused & ~(write_status & acc_wdata[1]));
    end
  end

  // Event counters
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      seg_count <= '0;
      packet_count <= '0;
      burst_count <= '0;
      error_count <= '0;
    end else begin
      seg_count <= seg_count + 32'(stat_seg_accepted);
      packet_count <= packet_count + 32'(stat_packet_sent);
      burst_count <= burst_count + 32'(stat_burst_sent);
      error_count <= error_count + 32'(stat_seg_error);
    end
  end

  // Read select
  logic [31:0] read_value;

  always_comb begin
    case (acc_addr)
      ADDR_ID: read_value = ID_VALUE;
      ADDR_CONTROL: read_value = {31'd0, enable};
      ADDR_STATUS: read_value = {30'd0, refused, seg_error};
      ADDR_BURST_MAX: read_value = {22'd0, burst_max_rows, 6'd0};
      ADDR_BURST_SHORT: read_value = {25'd0, burst_short_words, 3'd0};
      ADDR_BURST_MIN: read_value = {23'd0, burst_min_rows, 6'd0};
      ADDR_AFULL_ROWS: read_value = {27'd0, afull_rows};
      ADDR_METAFRAME_LENGTH: read_value = {19'd0, metaframe_len};
      ADDR_DIAG_STATUS: read_value = {30'd0, diag_status};
      ADDR_XON: read_value = xon;
      ADDR_AFULL: read_value = seg_afull;
      ADDR_SEG_COUNT: read_value = seg_count;
      ADDR_PACKET_COUNT: read_value = packet_count;
      ADDR_BURST_COUNT: read_value = burst_count;
      ADDR_ERROR_COUNT: read_value = error_count;
      default: read_value = '0;
    endcase
  end

  // Read data register. It loads at the edge that ends an acc_valid cycle
  // (the read value before that cycle's update, or 0 for a write) and holds
  // until the edge that ends the next acc_valid cycle. It has no reset, so a
  // core reset never changes it while the register port may be sampling it.
  always_ff @(posedge clk) begin
    if (acc_valid) begin
      acc_rdata <= acc_write ? 32'd0 : read_value;
    end
  end

  // Configuration outputs
  assign cfg_enable = enable;
  assign cfg_burst_max_rows = {1'b0, burst_max_rows};
  assign cfg_burst_min_rows = {1'b0, burst_min_rows};
  assign cfg_burst_short_words = burst_short_words;
  assign cfg_afull_rows = afull_rows;
  assign cfg_metaframe_len = metaframe_len;
  assign cfg_diag_status = diag_status;

endmodule
