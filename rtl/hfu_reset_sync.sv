// Reset synchronizer
module hfu_reset_sync (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  output logic reset
);

  logic catch_q;
  logic stage1_q;
  logic stage2_q;

  // Catch the raw reset
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      catch_q <= 1'b0;
    end else begin
      catch_q <= 1'b1;
    end
  end

  // Synchronize assertion and release
  always_ff @(posedge clk) begin
    stage1_q <= catch_q;
    stage2_q <= stage1_q;
  end

  // Bypass in scan mode
  assign reset = scan_mode ? !rst_n : !stage2_q;

endmodule
