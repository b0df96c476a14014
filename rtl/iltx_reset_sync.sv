// ILTX reset synchronizer
module iltx_reset_sync (
  input  logic clk,
  input  logic rst_in_n,
  input  logic test_mode,
  output logic rst_out_n,
  output logic port_rst_out_n
);

  logic capture_n;
  logic sync_stage1;
  logic sync_stage2;
  logic sync_delayed;

  // Capture the reset port at once and hold it until the synchronizer has
  // taken it, so that a pulse of any width is seen. Only this flip-flop sees
  // the port asynchronously.
  always_ff @(posedge clk or negedge rst_in_n) begin
    if (!rst_in_n) begin
      capture_n <= 1'b0;
    end else if (!sync_stage2) begin
      capture_n <= 1'b1;
    end
  end

  // Synchronize both edges
  always_ff @(posedge clk) begin
    sync_stage1 <= capture_n;
    sync_stage2 <= sync_stage1;
    sync_delayed <= sync_stage2;
  end

  // Reset the port registers one edge before the rest of the domain and
  // release them one edge after it. Test mode holds both released.
  assign port_rst_out_n = (sync_stage2 & sync_delayed) | test_mode;
  assign rst_out_n = sync_stage2 | sync_delayed | test_mode;

endmodule
