// Pixel lane
module hfu_lane #(
  parameter int LANES = 4,
  localparam int CHOICES = (LANES == 2) ? 2 : 1
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,

  // Beat control
  input  logic                   accept,
  input  logic                   beat_valid,
  input  logic                   beat_mask_ok,
  input  logic                   beat_in_frame,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic                   beat_odd,
  /* verilator lint_on UNUSEDSIGNAL */

  // North pins of this lane
  input  logic [7:0]             in_p0_coarse,
  input  logic [7:0]             in_p0_mid,
  input  logic [11:0]            in_p0_fine,
  input  logic [7:0]             in_p0_mod,
  input  logic                   in_p0_sat,
  input  logic [7:0]             in_p1_coarse,
  input  logic [7:0]             in_p1_mid,
  input  logic [11:0]            in_p1_fine,
  input  logic [7:0]             in_p1_mod,
  input  logic                   in_p1_sat,
  input  logic [15:0]            in_laser_height,
  input  logic                   in_laser_valid,

  // Line buffer write data
  output logic [7:0]             lb_coarse_p0,
  output logic [7:0]             lb_coarse_p1,

  // Memory words at RD
  input  logic [8*CHOICES-1:0]   rd_coarse_p0,
  input  logic [8*CHOICES-1:0]   rd_coarse_p1,
  input  logic [64*CHOICES-1:0]  rd_cal_word,

  // Configuration and offsets
  input  logic [15:0]            threshold,
  input  logic [15:0]            tolerance,
  input  logic                   accum_en,
  input  logic [31:0]            offset,

  // Residuals at H4
  output logic [1:0]             h4_res_valid,
  output logic [33:0]            h4_res,

  // South pins of this lane
  output logic [15:0]            out_height,
  output logic [1:0]             out_used,
  output logic                   out_conflict
);

  // Track the stage valids
  logic rd_valid_q;
  logic xf_valid_q;
  logic u1_valid_q;
  logic u2_valid_q;
  logic h1_valid_q;
  logic h2_valid_q;
  logic h3_valid_q;
  logic h4_valid_q;
  logic f1_valid_q;
  logic f2_valid_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      rd_valid_q <= 1'b0;
      xf_valid_q <= 1'b0;
      u1_valid_q <= 1'b0;
      u2_valid_q <= 1'b0;
      h1_valid_q <= 1'b0;
      h2_valid_q <= 1'b0;
      h3_valid_q <= 1'b0;
      h4_valid_q <= 1'b0;
      f1_valid_q <= 1'b0;
      f2_valid_q <= 1'b0;
    end else begin
      rd_valid_q <= beat_valid;
      xf_valid_q <= rd_valid_q;
      u1_valid_q <= xf_valid_q;
      u2_valid_q <= u1_valid_q;
      h1_valid_q <= u2_valid_q;
      h2_valid_q <= h1_valid_q;
      h3_valid_q <= h2_valid_q;
      h4_valid_q <= h3_valid_q;
      f1_valid_q <= h4_valid_q;
      f2_valid_q <= f1_valid_q;
    end
  end

  // Copy the configuration into the lane
  // The register file sits at the west edge, up to 3 mm away. Ending that route on a flip-flop keeps it out of the
  // mask and conflict logic, so a THRESHOLD or TOLERANCE write reaches the lane one cycle later.
  logic [15:0] cfg_threshold_q;
  logic [15:0] cfg_tolerance_q;

  always_ff @(posedge clk) begin
    cfg_threshold_q <= threshold;
    cfg_tolerance_q <= tolerance;
  end

  // Gate each stage with the valid of the beat entering it
  logic clk_in;
  logic clk_rd;
  logic clk_xf;
  logic clk_u1;
  logic clk_u2;
  logic clk_h1;
  logic clk_h2;
  logic clk_h3;
  logic clk_h4;
  logic clk_f1;
  logic clk_f2;
  logic clk_out;

  hfu_clock_gate u_gate_in (
    .clk        (clk),
    .enable     (accept),
    .test_enable(scan_en),
    .gclk       (clk_in)
  );

  hfu_clock_gate u_gate_rd (
    .clk        (clk),
    .enable     (beat_valid),
    .test_enable(scan_en),
    .gclk       (clk_rd)
  );

  hfu_clock_gate u_gate_xf (
    .clk        (clk),
    .enable     (rd_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_xf)
  );

  hfu_clock_gate u_gate_u1 (
    .clk        (clk),
    .enable     (xf_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_u1)
  );

  hfu_clock_gate u_gate_u2 (
    .clk        (clk),
    .enable     (u1_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_u2)
  );

  hfu_clock_gate u_gate_h1 (
    .clk        (clk),
    .enable     (u2_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_h1)
  );

  hfu_clock_gate u_gate_h2 (
    .clk        (clk),
    .enable     (h1_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_h2)
  );

  hfu_clock_gate u_gate_h3 (
    .clk        (clk),
    .enable     (h2_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_h3)
  );

  hfu_clock_gate u_gate_h4 (
    .clk        (clk),
    .enable     (h3_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_h4)
  );

  hfu_clock_gate u_gate_f1 (
    .clk        (clk),
    .enable     (h4_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_f1)
  );

  hfu_clock_gate u_gate_f2 (
    .clk        (clk),
    .enable     (f1_valid_q),
    .test_enable(scan_en),
    .gclk       (clk_f2)
  );

  hfu_clock_gate u_gate_out (
    .clk        (clk),
    .enable     (f2_valid_q || reset),
    .test_enable(scan_en),
    .gclk       (clk_out)
  );

  // Register the north pins
  logic [7:0]  in_coarse_p0_q;
  logic [7:0]  in_mid_p0_q;
  logic [11:0] in_fine_p0_q;
  logic [7:0]  in_mod_p0_q;
  logic        in_sat_p0_q;
  logic [7:0]  in_coarse_p1_q;
  logic [7:0]  in_mid_p1_q;
  logic [11:0] in_fine_p1_q;
  logic [7:0]  in_mod_p1_q;
  logic        in_sat_p1_q;
  logic [15:0] in_laser_q;
  logic        in_laser_valid_q;

  always_ff @(posedge clk_in) begin
    in_coarse_p0_q <= in_p0_coarse;
    in_mid_p0_q <= in_p0_mid;
    in_fine_p0_q <= in_p0_fine;
    in_mod_p0_q <= in_p0_mod;
    in_sat_p0_q <= in_p0_sat;
    in_coarse_p1_q <= in_p1_coarse;
    in_mid_p1_q <= in_p1_mid;
    in_fine_p1_q <= in_p1_fine;
    in_mod_p1_q <= in_p1_mod;
    in_sat_p1_q <= in_p1_sat;
    in_laser_q <= in_laser_height;
    in_laser_valid_q <= in_laser_valid;
  end

  assign lb_coarse_p0 = in_coarse_p0_q;
  assign lb_coarse_p1 = in_coarse_p1_q;

  // Delay the phases while the memories are read
  logic [7:0]  rd_mid_p0_q;
  logic [11:0] rd_fine_p0_q;
  logic [7:0]  rd_mod_p0_q;
  logic        rd_sat_p0_q;
  logic [7:0]  rd_mid_p1_q;
  logic [11:0] rd_fine_p1_q;
  logic [7:0]  rd_mod_p1_q;
  logic        rd_sat_p1_q;
  logic [15:0] rd_laser_q;
  logic        rd_accumulate_q;
  logic        rd_mask_ok_q;

  always_ff @(posedge clk_rd) begin
    rd_mid_p0_q <= in_mid_p0_q;
    rd_fine_p0_q <= in_fine_p0_q;
    rd_mod_p0_q <= in_mod_p0_q;
    rd_sat_p0_q <= in_sat_p0_q;
    rd_mid_p1_q <= in_mid_p1_q;
    rd_fine_p1_q <= in_fine_p1_q;
    rd_mod_p1_q <= in_mod_p1_q;
    rd_sat_p1_q <= in_sat_p1_q;
    rd_laser_q <= in_laser_q;
    rd_accumulate_q <= in_laser_valid_q && beat_in_frame;
    rd_mask_ok_q <= beat_mask_ok;
  end

  // Pick this beat's memory words
  logic [7:0]  coarse_p0;
  logic [7:0]  coarse_p1;
  logic [63:0] cal_word;

  if (LANES == 2) begin : gen_pair
    logic rd_odd_q;

    always_ff @(posedge clk_rd) begin
      rd_odd_q <= beat_odd;
    end

    assign coarse_p0 = rd_odd_q ? rd_coarse_p0[15:8] : rd_coarse_p0[7:0];
    assign coarse_p1 = rd_odd_q ? rd_coarse_p1[15:8] : rd_coarse_p1[7:0];
    assign cal_word = rd_odd_q ? rd_cal_word[127:64] : rd_cal_word[63:0];
  end else begin : gen_single
    assign coarse_p0 = rd_coarse_p0;
    assign coarse_p1 = rd_coarse_p1;
    assign cal_word = rd_cal_word;
  end

  // Register the memory words in the lane
  logic [7:0]  xf_coarse_p0_q;
  logic [7:0]  xf_mid_p0_q;
  logic [11:0] xf_fine_p0_q;
  logic [7:0]  xf_mod_p0_q;
  logic        xf_sat_p0_q;
  logic [31:0] xf_cal_p0_q;
  logic [7:0]  xf_coarse_p1_q;
  logic [7:0]  xf_mid_p1_q;
  logic [11:0] xf_fine_p1_q;
  logic [7:0]  xf_mod_p1_q;
  logic        xf_sat_p1_q;
  logic [31:0] xf_cal_p1_q;
  logic [15:0] xf_laser_q;
  logic        xf_accumulate_q;
  logic        xf_mask_ok_q;

  always_ff @(posedge clk_xf) begin
    xf_coarse_p0_q <= coarse_p0;
    xf_mid_p0_q <= rd_mid_p0_q;
    xf_fine_p0_q <= rd_fine_p0_q;
    xf_mod_p0_q <= rd_mod_p0_q;
    xf_sat_p0_q <= rd_sat_p0_q;
    xf_cal_p0_q <= cal_word[31:0];
    xf_coarse_p1_q <= coarse_p1;
    xf_mid_p1_q <= rd_mid_p1_q;
    xf_fine_p1_q <= rd_fine_p1_q;
    xf_mod_p1_q <= rd_mod_p1_q;
    xf_sat_p1_q <= rd_sat_p1_q;
    xf_cal_p1_q <= cal_word[63:32];
    xf_laser_q <= rd_laser_q;
    xf_accumulate_q <= rd_accumulate_q;
    xf_mask_ok_q <= rd_mask_ok_q;
  end

  // Carry the laser height to H3
  logic [15:0] u1_laser_q;
  logic [15:0] u2_laser_q;
  logic [15:0] h1_laser_q;
  logic [15:0] h2_laser_q;
  logic [15:0] h3_laser_q;
  logic        u1_accumulate_q;
  logic        u2_accumulate_q;
  logic        h1_accumulate_q;
  logic        h2_accumulate_q;
  logic        h3_accumulate_q;

  always_ff @(posedge clk_u1) begin
    u1_laser_q <= xf_laser_q;
    u1_accumulate_q <= xf_accumulate_q;
  end

  always_ff @(posedge clk_u2) begin
    u2_laser_q <= u1_laser_q;
    u2_accumulate_q <= u1_accumulate_q;
  end

  always_ff @(posedge clk_h1) begin
    h1_laser_q <= u2_laser_q;
    h1_accumulate_q <= u2_accumulate_q;
  end

  always_ff @(posedge clk_h2) begin
    h2_laser_q <= h1_laser_q;
    h2_accumulate_q <= h1_accumulate_q;
  end

  always_ff @(posedge clk_h3) begin
    h3_laser_q <= h2_laser_q;
    h3_accumulate_q <= h2_accumulate_q;
  end

  // Compute the height of each projector
  logic [15:0] h4_height_p0;
  logic        h4_valid_p0;
  logic [16:0] h4_res_p0;
  logic        h4_res_valid_p0;
  logic [15:0] h4_height_p1;
  logic        h4_valid_p1;
  logic [16:0] h4_res_p1;
  logic        h4_res_valid_p1;

  hfu_projector u_proj0 (
    .clk_u1       (clk_u1),
    .clk_u2       (clk_u2),
    .clk_h1       (clk_h1),
    .clk_h2       (clk_h2),
    .clk_h3       (clk_h3),
    .clk_h4       (clk_h4),
    .xf_coarse    (xf_coarse_p0_q),
    .xf_mid       (xf_mid_p0_q),
    .xf_fine      (xf_fine_p0_q),
    .xf_mod       (xf_mod_p0_q),
    .xf_sat       (xf_sat_p0_q),
    .xf_cal       (xf_cal_p0_q),
    .xf_mask_ok   (xf_mask_ok_q),
    .threshold    (cfg_threshold_q[7:0]),
    .h3_offset    (offset[15:0]),
    .h3_laser     (h3_laser_q),
    .h3_accumulate(h3_accumulate_q),
    .accum_en     (accum_en),
    .h4_height    (h4_height_p0),
    .h4_valid     (h4_valid_p0),
    .h4_res       (h4_res_p0),
    .h4_res_valid (h4_res_valid_p0)
  );

  hfu_projector u_proj1 (
    .clk_u1       (clk_u1),
    .clk_u2       (clk_u2),
    .clk_h1       (clk_h1),
    .clk_h2       (clk_h2),
    .clk_h3       (clk_h3),
    .clk_h4       (clk_h4),
    .xf_coarse    (xf_coarse_p1_q),
    .xf_mid       (xf_mid_p1_q),
    .xf_fine      (xf_fine_p1_q),
    .xf_mod       (xf_mod_p1_q),
    .xf_sat       (xf_sat_p1_q),
    .xf_cal       (xf_cal_p1_q),
    .xf_mask_ok   (xf_mask_ok_q),
    .threshold    (cfg_threshold_q[15:8]),
    .h3_offset    (offset[31:16]),
    .h3_laser     (h3_laser_q),
    .h3_accumulate(h3_accumulate_q),
    .accum_en     (accum_en),
    .h4_height    (h4_height_p1),
    .h4_valid     (h4_valid_p1),
    .h4_res       (h4_res_p1),
    .h4_res_valid (h4_res_valid_p1)
  );

  // Qualify the residuals with the stage valid
  assign h4_res_valid = {h4_res_valid_p1, h4_res_valid_p0} & {2{h4_valid_q}};
  assign h4_res = {h4_res_p1, h4_res_p0};

  // Fuse the two projectors
  logic [15:0] f2_height;
  logic        f2_conflict;
  logic [1:0]  f2_used;

  hfu_fuse u_fuse (
    .clk_f1      (clk_f1),
    .clk_f2      (clk_f2),
    .h4_height_p0(h4_height_p0),
    .h4_valid_p0 (h4_valid_p0),
    .h4_height_p1(h4_height_p1),
    .h4_valid_p1 (h4_valid_p1),
    .tolerance   (cfg_tolerance_q),
    .f2_height   (f2_height),
    .f2_conflict (f2_conflict),
    .f2_used     (f2_used)
  );

  // Register the south pins
  logic [15:0] out_height_q;
  logic [1:0]  out_used_q;
  logic        out_conflict_q;

  always_ff @(posedge clk_out) begin
    if (reset) begin
      out_height_q <= '0;
      out_used_q <= '0;
      out_conflict_q <= 1'b0;
    end else begin
      out_height_q <= f2_height;
      out_used_q <= f2_used;
      out_conflict_q <= f2_conflict;
    end
  end

  assign out_height = out_height_q;
  assign out_used = out_used_q;
  assign out_conflict = out_conflict_q;

endmodule
