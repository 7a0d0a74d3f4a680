// Projector fusion
module hfu_fuse (
  input  logic        clk_f1,
  input  logic        clk_f2,

  // Heights at H4
  input  logic [15:0] h4_height_p0,
  input  logic        h4_valid_p0,
  input  logic [15:0] h4_height_p1,
  input  logic        h4_valid_p1,
  input  logic [15:0] tolerance,

  // Fused result at F2
  output logic [15:0] f2_height,
  output logic        f2_conflict,
  output logic [1:0]  f2_used
);

  // Form mean and difference
  /* verilator lint_off UNUSEDSIGNAL */
  logic [16:0] sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign sum = {h4_height_p0[15], h4_height_p0} + {h4_height_p1[15], h4_height_p1} + 17'd1;

  logic [15:0] f1_mean_q;
  logic [16:0] f1_diff_q;
  logic [15:0] f1_height_p0_q;
  logic [15:0] f1_height_p1_q;
  logic [1:0]  f1_used_q;

  always_ff @(posedge clk_f1) begin
    f1_mean_q <= sum[16:1];
    f1_diff_q <= {h4_height_p0[15], h4_height_p0} - {h4_height_p1[15], h4_height_p1};
    f1_height_p0_q <= h4_height_p0;
    f1_height_p1_q <= h4_height_p1;
    f1_used_q <= {h4_valid_p1, h4_valid_p0};
  end

  // Compare the difference with the tolerance on both sides
  logic signed [17:0] diff;
  logic signed [17:0] limit;
  logic               conflict;

  assign diff = {f1_diff_q[16], f1_diff_q};
  assign limit = {2'b00, tolerance};
  assign conflict = diff > limit || diff < -limit;

  // Select the fused height
  logic [15:0] height;

  always_comb begin
    case (f1_used_q)
      2'b11: height = f1_mean_q;
      2'b01: height = f1_height_p0_q;
      2'b10: height = f1_height_p1_q;
      default: height = '0;
    endcase
  end

  logic [15:0] f2_height_q;
  logic        f2_conflict_q;
  logic [1:0]  f2_used_q;

  always_ff @(posedge clk_f2) begin
    f2_height_q <= height;
    f2_conflict_q <= f1_used_q == 2'b11 && conflict;
    f2_used_q <= f1_used_q;
  end

  assign f2_height = f2_height_q;
  assign f2_conflict = f2_conflict_q;
  assign f2_used = f2_used_q;

endmodule
