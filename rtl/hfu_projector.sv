// Projector height path
module hfu_projector (
  input  logic        clk_u1,
  input  logic        clk_u2,
  input  logic        clk_h1,
  input  logic        clk_h2,
  input  logic        clk_h3,
  input  logic        clk_h4,

  // Phases and calibration at XF
  input  logic [7:0]  xf_coarse,
  input  logic [7:0]  xf_mid,
  input  logic [11:0] xf_fine,
  input  logic [7:0]  xf_mod,
  input  logic        xf_sat,
  input  logic [31:0] xf_cal,
  input  logic        xf_mask_ok,
  input  logic [7:0]  threshold,

  // Offset and laser at H3
  input  logic [15:0] h3_offset,
  input  logic [15:0] h3_laser,
  input  logic        h3_accumulate,
  input  logic        accum_en,

  // Results at H4
  output logic [15:0] h4_height,
  output logic        h4_valid,
  output logic [16:0] h4_res,
  output logic        h4_res_valid
);

  // Resolve the mid order and form the mask
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] mid_window;
  /* verilator lint_on UNUSEDSIGNAL */

  assign mid_window = {xf_coarse, 3'b000} - {3'b000, xf_mid} + 11'd128;

  logic [10:0] u1_phase_q;
  logic [11:0] u1_fine_q;
  logic        u1_valid_q;
  logic [17:0] u1_ref_q;
  logic [11:0] u1_gain_q;
  logic [1:0]  u1_bias_q;

  always_ff @(posedge clk_u1) begin
    u1_phase_q <= {mid_window[10:8], xf_mid};
    u1_fine_q <= xf_fine;
    u1_valid_q <= xf_mask_ok && !xf_sat && xf_mod >= threshold;
    u1_ref_q <= xf_cal[17:0];
    u1_gain_q <= xf_cal[29:18];
    u1_bias_q <= xf_cal[31:30];
  end

  // Resolve the fine order with the bias
  // The bias is added at bit 12 of the window, which equals adding it to the order after the shift.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [17:0] fine_window;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fine_window = {u1_phase_q, 7'd0} - {6'd0, u1_fine_q} + 18'd2048 + {{4{u1_bias_q[1]}}, u1_bias_q, 12'd0};

  logic [17:0] u2_phase_q;
  logic        u2_valid_q;
  logic [17:0] u2_ref_q;
  logic [11:0] u2_gain_q;

  always_ff @(posedge clk_u2) begin
    u2_phase_q <= {fine_window[17:12], u1_fine_q};
    u2_valid_q <= u1_valid_q;
    u2_ref_q <= u1_ref_q;
    u2_gain_q <= u1_gain_q;
  end

  // Subtract the reference phase
  logic [17:0] h1_diff_q;
  logic        h1_valid_q;
  logic [11:0] h1_gain_q;

  always_ff @(posedge clk_h1) begin
    h1_diff_q <= u2_phase_q - u2_ref_q;
    h1_valid_q <= u2_valid_q;
    h1_gain_q <= u2_gain_q;
  end

  // Form the partial products of the gain multiply
  // Each row has its sign bit inverted, and the constant row takes back 2^17 per row.
  // The constant also holds 511 of the rounding term, and the bit for d >= 0 sits in the free bit 0 of row 1.
  localparam logic [29:0] ROUND_BASE = 30'h2002_01FF;

  logic [29:0] partial [13];

  for (genvar j = 0; j < 12; j++) begin : gen_row
    logic [17:0] row;

    assign row = {!(h1_diff_q[17] && h1_gain_q[j]), h1_diff_q[16:0] & {17{h1_gain_q[j]}}};

    if (j == 1) begin : gen_round
      assign partial[j] = {11'd0, row, !h1_diff_q[17]};
    end else begin : gen_plain
      assign partial[j] = 30'(row) << j;
    end
  end

  assign partial[12] = ROUND_BASE;

  // Reduce the rows to carry-save form
  function automatic logic [29:0] csa_sum(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return a ^ b ^ c;
  endfunction

  function automatic logic [29:0] csa_carry(input logic [29:0] a, input logic [29:0] b, input logic [29:0] c);
    return ((a & b) | (a & c) | (b & c)) << 1;
  endfunction

  logic [29:0] level1 [9];
  logic [29:0] level2 [6];
  logic [29:0] level3 [4];
  logic [29:0] level4 [3];
  logic [29:0] level5 [2];

  always_comb begin
    for (int g = 0; g < 4; g++) begin
      level1[2*g] = csa_sum(partial[3*g], partial[3*g+1], partial[3*g+2]);
      level1[2*g+1] = csa_carry(partial[3*g], partial[3*g+1], partial[3*g+2]);
    end
    level1[8] = partial[12];

    for (int g = 0; g < 3; g++) begin
      level2[2*g] = csa_sum(level1[3*g], level1[3*g+1], level1[3*g+2]);
      level2[2*g+1] = csa_carry(level1[3*g], level1[3*g+1], level1[3*g+2]);
    end

    for (int g = 0; g < 2; g++) begin
      level3[2*g] = csa_sum(level2[3*g], level2[3*g+1], level2[3*g+2]);
      level3[2*g+1] = csa_carry(level2[3*g], level2[3*g+1], level2[3*g+2]);
    end

    level4[0] = csa_sum(level3[0], level3[1], level3[2]);
    level4[1] = csa_carry(level3[0], level3[1], level3[2]);
    level4[2] = level3[3];

    level5[0] = csa_sum(level4[0], level4[1], level4[2]);
    level5[1] = csa_carry(level4[0], level4[1], level4[2]);
  end

  // Resolve the carry out of the ten fraction bits
  // This keeps H3 to a 20-bit add, because the full 30-bit add and the clip did not fit one stage.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] fraction_sum;
  /* verilator lint_on UNUSEDSIGNAL */

  assign fraction_sum = {1'b0, level5[0][9:0]} + {1'b0, level5[1][9:0]};

  logic [19:0] h2_sum_q;
  logic [19:0] h2_carry_q;
  logic        h2_round_q;
  logic        h2_valid_q;

  always_ff @(posedge clk_h2) begin
    h2_sum_q <= level5[0][29:10];
    h2_carry_q <= level5[1][29:10];
    h2_round_q <= fraction_sum[10];
    h2_valid_q <= h1_valid_q;
  end

  // Add, round and saturate to 16 bits
  // The upper half is added for both carries and picked by the carry of the lower half, so that the
  // clip decision does not wait for a 20-bit ripple. The pick is written as AND-OR to keep the two adders apart.
  /* verilator lint_off UNUSEDSIGNAL */
  logic [10:0] low_sum;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [9:0]  high_sum0;
  logic [9:0]  high_sum1;
  logic        high_fits0;
  logic        high_fits1;
  logic        low_carry;
  logic [6:0]  high_pick;
  logic        in_range;

  assign low_sum = {1'b0, h2_sum_q[9:0]} + {1'b0, h2_carry_q[9:0]} + {10'd0, h2_round_q};
  assign high_sum0 = h2_sum_q[19:10] + h2_carry_q[19:10];
  assign high_sum1 = h2_sum_q[19:10] + h2_carry_q[19:10] + 10'd1;
  assign high_fits0 = &high_sum0[9:5] || !(|high_sum0[9:5]);
  assign high_fits1 = &high_sum1[9:5] || !(|high_sum1[9:5]);
  assign low_carry = low_sum[10];
  assign high_pick = ({high_sum0[9], high_sum0[5:0]} & {7{!low_carry}}) | ({high_sum1[9], high_sum1[5:0]} & {7{low_carry}});
  assign in_range = (high_fits0 && !low_carry) || (high_fits1 && low_carry);

  logic [15:0] h3_height_q;
  logic        h3_clipped_q;
  logic        h3_valid_q;

  always_ff @(posedge clk_h3) begin
    h3_height_q <= in_range ? {high_pick[5:0], low_sum[9:0]} : {high_pick[6], {15{!high_pick[6]}}};
    h3_clipped_q <= !in_range;
    h3_valid_q <= h2_valid_q;
  end

  // Add the region offset and form the residual
  logic [16:0] offset_sum;

  assign offset_sum = {h3_height_q[15], h3_height_q} + {h3_offset[15], h3_offset};

  logic [15:0] h4_height_q;
  logic        h4_valid_q;
  logic [16:0] h4_res_q;
  logic        h4_res_valid_q;

  always_ff @(posedge clk_h4) begin
    h4_height_q <= offset_sum[16] == offset_sum[15] ? offset_sum[15:0] : {offset_sum[16], {15{!offset_sum[16]}}};
    h4_valid_q <= h3_valid_q;
    h4_res_q <= {h3_laser[15], h3_laser} - {h3_height_q[15], h3_height_q};
    h4_res_valid_q <= h3_valid_q && !h3_clipped_q && h3_accumulate && accum_en;
  end

  assign h4_height = h4_height_q;
  assign h4_valid = h4_valid_q;
  assign h4_res = h4_res_q;
  assign h4_res_valid = h4_res_valid_q;

endmodule
