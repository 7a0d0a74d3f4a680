// Height fusion unit
module hfu #(
  parameter int LANES = 4
) (
  // Core clock and reset
  input  logic                  clk,
  input  logic                  rst_n,

  // North link
  input  logic                  in_valid,
  output logic                  in_ready,
  input  logic                  in_sol,
  input  logic                  in_sof,
  input  logic                  in_eof,
  input  logic [8*LANES-1:0]    in_p0_coarse,
  input  logic [8*LANES-1:0]    in_p0_mid,
  input  logic [12*LANES-1:0]   in_p0_fine,
  input  logic [8*LANES-1:0]    in_p0_mod,
  input  logic [LANES-1:0]      in_p0_sat,
  input  logic [8*LANES-1:0]    in_p1_coarse,
  input  logic [8*LANES-1:0]    in_p1_mid,
  input  logic [12*LANES-1:0]   in_p1_fine,
  input  logic [8*LANES-1:0]    in_p1_mod,
  input  logic [LANES-1:0]      in_p1_sat,
  input  logic [16*LANES-1:0]   in_laser_height,
  input  logic [LANES-1:0]      in_laser_valid,

  // South link
  output logic                  out_valid,
  output logic                  out_sol,
  output logic                  out_sof,
  output logic                  out_eof,
  output logic [16*LANES-1:0]   out_height,
  output logic [2*LANES-1:0]    out_used,
  output logic [LANES-1:0]      out_conflict,

  // APB
  input  logic                  pclk,
  input  logic                  presetn,
  input  logic [13:0]           apb_addr,
  input  logic                  apb_sel,
  input  logic                  apb_enable,
  input  logic                  apb_write,
  input  logic [31:0]           apb_wdata,
  output logic [31:0]           apb_rdata,
  output logic                  apb_ready,
  output logic                  apb_slverr,

  // Scan
  input  logic                  scan_en,
  input  logic                  scan_mode,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [8:0]            scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [8:0]            scan_out
);

  // Leave the scan chains to the flow
  assign scan_out = '0;

  // Synchronize the resets
  logic reset;
  logic apb_reset;
  logic core_reset_flag;

  hfu_reset_sync u_core_reset (
    .clk      (clk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset    (reset)
  );

  hfu_reset_sync u_apb_reset (
    .clk      (pclk),
    .rst_n    (presetn),
    .scan_mode(scan_mode),
    .reset    (apb_reset)
  );

  hfu_reset_sync u_core_reset_flag (
    .clk      (pclk),
    .rst_n    (rst_n),
    .scan_mode(scan_mode),
    .reset    (core_reset_flag)
  );

  // Receive APB accesses
  logic        bus_req;
  logic [11:0] bus_addr;
  logic        bus_write;
  logic [31:0] bus_wdata;
  logic        bus_ack;
  logic [31:0] bus_rdata;
  logic        bus_error;

  hfu_apb u_apb (
    .pclk      (pclk),
    .reset     (apb_reset),
    .core_reset(core_reset_flag),
    .apb_addr  (apb_addr),
    .apb_sel   (apb_sel),
    .apb_enable(apb_enable),
    .apb_write (apb_write),
    .apb_wdata (apb_wdata),
    .apb_rdata (apb_rdata),
    .apb_ready (apb_ready),
    .apb_slverr(apb_slverr),
    .bus_req   (bus_req),
    .bus_addr  (bus_addr),
    .bus_write (bus_write),
    .bus_wdata (bus_wdata),
    .bus_ack   (bus_ack),
    .bus_rdata (bus_rdata),
    .bus_error (bus_error)
  );

  // Decode the registers
  logic        cal_req;
  logic        cal_write;
  logic        cal_proj;
  logic [9:0]  cal_column;
  logic [31:0] cal_wdata;
  logic        cal_done;
  logic [31:0] cal_rdata;
  logic [15:0] threshold;
  logic [15:0] tolerance;
  logic        accum_en;
  logic        offset_en;
  logic        offset_clear;
  logic [4:0]  offset_index;
  logic [15:0] offset_value;
  logic        ev_unaligned;
  logic        ev_frame_long;
  logic        ev_offset_late;
  logic        ev_marker;
  logic        ev_frame_closed;

  hfu_regs u_regs (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .bus_req        (bus_req),
    .bus_addr       (bus_addr),
    .bus_write      (bus_write),
    .bus_wdata      (bus_wdata),
    .bus_ack        (bus_ack),
    .bus_rdata      (bus_rdata),
    .bus_error      (bus_error),
    .cal_req        (cal_req),
    .cal_write      (cal_write),
    .cal_proj       (cal_proj),
    .cal_column     (cal_column),
    .cal_wdata      (cal_wdata),
    .cal_done       (cal_done),
    .cal_rdata      (cal_rdata),
    .threshold      (threshold),
    .tolerance      (tolerance),
    .accum_en       (accum_en),
    .offset_en      (offset_en),
    .offset_clear   (offset_clear),
    .offset_index   (offset_index),
    .offset_value   (offset_value),
    .ev_unaligned   (ev_unaligned),
    .ev_frame_long  (ev_frame_long),
    .ev_offset_late (ev_offset_late),
    .ev_marker      (ev_marker),
    .ev_frame_closed(ev_frame_closed)
  );

  // Count columns and track the beats
  logic                 accept;
  logic                 beat_valid;
  logic                 beat_mask_ok;
  logic                 beat_in_frame;
  logic                 beat_odd;
  logic                 u2_valid;
  logic                 u2_sof;
  logic [3:0]           u2_region;
  logic                 h4_valid;
  logic                 h4_sof_start;
  logic                 h4_eof_close;
  logic [3:0]           h4_region;
  logic                 eof_close_accept;
  logic [8*LANES-1:0]   lb_coarse_p0;
  logic [8*LANES-1:0]   lb_coarse_p1;
  logic                 lb_write_enable;
  logic [7:0]           lb_write_address;
  logic [31:0]          lb_write_data_p0;
  logic [31:0]          lb_write_data_p1;
  logic                 lb_read_enable;
  logic [7:0]           lb_read_address;
  logic                 lb_capture;
  logic [3:0]           cal_enable;
  logic [3:0]           cal_write_enable;
  logic [31:0]          cal_address;
  logic [255:0]         cal_write_data;
  logic [255:0]         cal_write_mask;
  logic                 cal_capture;
  logic [255:0]         cal_rd_word;

  hfu_beat_ctrl #(
    .LANES(LANES)
  ) u_beat_ctrl (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .in_valid        (in_valid),
    .in_sol          (in_sol),
    .in_sof          (in_sof),
    .in_eof          (in_eof),
    .in_ready        (in_ready),
    .accept          (accept),
    .accum_en        (accum_en),
    .beat_valid      (beat_valid),
    .beat_mask_ok    (beat_mask_ok),
    .beat_in_frame   (beat_in_frame),
    .beat_odd        (beat_odd),
    .u2_valid        (u2_valid),
    .u2_sof          (u2_sof),
    .u2_region       (u2_region),
    .h4_valid        (h4_valid),
    .h4_sof_start    (h4_sof_start),
    .h4_eof_close    (h4_eof_close),
    .h4_region       (h4_region),
    .out_valid       (out_valid),
    .out_sol         (out_sol),
    .out_sof         (out_sof),
    .out_eof         (out_eof),
    .ev_unaligned    (ev_unaligned),
    .ev_frame_long   (ev_frame_long),
    .ev_marker       (ev_marker),
    .ev_frame_closed (ev_frame_closed),
    .eof_close_accept(eof_close_accept),
    .cal_req         (cal_req),
    .cal_write       (cal_write),
    .cal_proj        (cal_proj),
    .cal_column      (cal_column),
    .cal_wdata       (cal_wdata),
    .cal_done        (cal_done),
    .cal_rdata       (cal_rdata),
    .lb_coarse_p0    (lb_coarse_p0),
    .lb_coarse_p1    (lb_coarse_p1),
    .lb_write_enable (lb_write_enable),
    .lb_write_address(lb_write_address),
    .lb_write_data_p0(lb_write_data_p0),
    .lb_write_data_p1(lb_write_data_p1),
    .lb_read_enable  (lb_read_enable),
    .lb_read_address (lb_read_address),
    .lb_capture      (lb_capture),
    .cal_enable      (cal_enable),
    .cal_write_enable(cal_write_enable),
    .cal_address     (cal_address),
    .cal_write_data  (cal_write_data),
    .cal_write_mask  (cal_write_mask),
    .cal_capture     (cal_capture),
    .cal_rd_word     (cal_rd_word)
  );

  // Hold one line of coarse phases per projector
  logic [31:0] lb_rd_word_p0;
  logic [31:0] lb_rd_word_p1;

  hfu_lb_ram u_lb0 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (lb_write_enable),
    .write_address(lb_write_address),
    .write_data   (lb_write_data_p0),
    .read_enable  (lb_read_enable),
    .read_address (lb_read_address),
    .capture      (lb_capture),
    .rd_word      (lb_rd_word_p0)
  );

  hfu_lb_ram u_lb1 (
    .clk          (clk),
    .scan_en      (scan_en),
    .write_enable (lb_write_enable),
    .write_address(lb_write_address),
    .write_data   (lb_write_data_p1),
    .read_enable  (lb_read_enable),
    .read_address (lb_read_address),
    .capture      (lb_capture),
    .rd_word      (lb_rd_word_p1)
  );

  // Hold the calibration words
  for (genvar m = 0; m < 4; m++) begin : gen_cal
    hfu_cal_ram u_cal (
      .clk         (clk),
      .scan_en     (scan_en),
      .enable      (cal_enable[m]),
      .write_enable(cal_write_enable[m]),
      .address     (cal_address[8*m +: 8]),
      .write_data  (cal_write_data[64*m +: 64]),
      .write_mask  (cal_write_mask[64*m +: 64]),
      .capture     (cal_capture),
      .rd_word     (cal_rd_word[64*m +: 64])
    );
  end

  // Gather residuals and derive the offsets
  logic                   eof_accumulated;
  logic [4:0]             accum_index;
  logic [35:0]            accum_sum;
  logic [18:0]            accum_count;
  logic [32*LANES-1:0]    bcast_offset;
  logic [2*LANES-1:0]     h4_res_valid;
  logic [2*LANES*17-1:0]  h4_res;

  hfu_accum #(
    .LANES(LANES)
  ) u_accum (
    .clk            (clk),
    .reset          (reset),
    .scan_en        (scan_en),
    .h4_valid       (h4_valid),
    .h4_sof_start   (h4_sof_start),
    .h4_eof_close   (h4_eof_close),
    .h4_region      (h4_region),
    .h4_res_valid   (h4_res_valid),
    .h4_res         (h4_res),
    .eof_accumulated(eof_accumulated),
    .read_index     (accum_index),
    .read_sum       (accum_sum),
    .read_count     (accum_count)
  );

  logic        division_start;
  logic        division_cancel;
  logic        division_done;
  logic        result_valid;
  logic [4:0]  result_index;
  logic        result_keep;
  logic [15:0] result_value;

  hfu_divider u_divider (
    .clk         (clk),
    .reset       (reset),
    .scan_en     (scan_en),
    .start       (division_start),
    .cancel      (division_cancel),
    .read_index  (accum_index),
    .read_sum    (accum_sum),
    .read_count  (accum_count),
    .result_valid(result_valid),
    .result_index(result_index),
    .result_keep (result_keep),
    .result_value(result_value),
    .done        (division_done)
  );

  hfu_offsets #(
    .LANES(LANES)
  ) u_offsets (
    .clk             (clk),
    .reset           (reset),
    .scan_en         (scan_en),
    .offset_en       (offset_en),
    .offset_clear    (offset_clear),
    .eof_close_accept(eof_close_accept),
    .eof_accumulated (eof_accumulated),
    .u2_valid        (u2_valid),
    .u2_sof          (u2_sof),
    .u2_region       (u2_region),
    .division_start  (division_start),
    .division_cancel (division_cancel),
    .result_valid    (result_valid),
    .result_index    (result_index),
    .result_keep     (result_keep),
    .result_value    (result_value),
    .division_done   (division_done),
    .bcast_offset    (bcast_offset),
    .read_index      (offset_index),
    .read_value      (offset_value),
    .ev_offset_late  (ev_offset_late)
  );

  // Compute the heights lane by lane
  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [8*(LANES == 2 ? 2 : 1)-1:0]  rd_coarse_p0;
    logic [8*(LANES == 2 ? 2 : 1)-1:0]  rd_coarse_p1;
    logic [64*(LANES == 2 ? 2 : 1)-1:0] rd_cal_word;

    // Map columns to memory words
    // At two lanes, lane l reads bytes l and l+2 of the line buffer word and calibration macros 2l and 2l+1.
    if (LANES == 2) begin : gen_map2
      assign rd_coarse_p0 = {lb_rd_word_p0[8*(l+2) +: 8], lb_rd_word_p0[8*l +: 8]};
      assign rd_coarse_p1 = {lb_rd_word_p1[8*(l+2) +: 8], lb_rd_word_p1[8*l +: 8]};
      assign rd_cal_word = cal_rd_word[128*l +: 128];
    end else begin : gen_map4
      assign rd_coarse_p0 = lb_rd_word_p0[8*l +: 8];
      assign rd_coarse_p1 = lb_rd_word_p1[8*l +: 8];
      assign rd_cal_word = cal_rd_word[64*l +: 64];
    end

    hfu_lane #(
      .LANES(LANES)
    ) u_lane (
      .clk            (clk),
      .reset          (reset),
      .scan_en        (scan_en),
      .accept         (accept),
      .beat_valid     (beat_valid),
      .beat_mask_ok   (beat_mask_ok),
      .beat_in_frame  (beat_in_frame),
      .beat_odd       (beat_odd),
      .in_p0_coarse   (in_p0_coarse[8*l +: 8]),
      .in_p0_mid      (in_p0_mid[8*l +: 8]),
      .in_p0_fine     (in_p0_fine[12*l +: 12]),
      .in_p0_mod      (in_p0_mod[8*l +: 8]),
      .in_p0_sat      (in_p0_sat[l]),
      .in_p1_coarse   (in_p1_coarse[8*l +: 8]),
      .in_p1_mid      (in_p1_mid[8*l +: 8]),
      .in_p1_fine     (in_p1_fine[12*l +: 12]),
      .in_p1_mod      (in_p1_mod[8*l +: 8]),
      .in_p1_sat      (in_p1_sat[l]),
      .in_laser_height(in_laser_height[16*l +: 16]),
      .in_laser_valid (in_laser_valid[l]),
      .lb_coarse_p0   (lb_coarse_p0[8*l +: 8]),
      .lb_coarse_p1   (lb_coarse_p1[8*l +: 8]),
      .rd_coarse_p0   (rd_coarse_p0),
      .rd_coarse_p1   (rd_coarse_p1),
      .rd_cal_word    (rd_cal_word),
      .threshold      (threshold),
      .tolerance      (tolerance),
      .accum_en       (accum_en),
      .offset         (bcast_offset[32*l +: 32]),
      .h4_res_valid   (h4_res_valid[2*l +: 2]),
      .h4_res         (h4_res[34*l +: 34]),
      .out_height     (out_height[16*l +: 16]),
      .out_used       (out_used[2*l +: 2]),
      .out_conflict   (out_conflict[l])
    );
  end

endmodule
