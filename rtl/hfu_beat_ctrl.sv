// Beat control
module hfu_beat_ctrl #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,

  // North link markers
  input  logic                  in_valid,
  input  logic                  in_sol,
  input  logic                  in_sof,
  input  logic                  in_eof,
  output logic                  in_ready,
  output logic                  accept,

  // Configuration
  input  logic                  accum_en,

  // Beat attributes at IN
  output logic                  beat_valid,
  output logic                  beat_mask_ok,
  output logic                  beat_in_frame,
  output logic                  beat_odd,

  // Offset selection at U2
  output logic                  u2_valid,
  output logic                  u2_sof,
  output logic [3:0]            u2_region,

  // Accumulator at H4
  output logic                  h4_valid,
  output logic                  h4_sof_start,
  output logic                  h4_eof_close,
  output logic [3:0]            h4_region,

  // South markers
  output logic                  out_valid,
  output logic                  out_sol,
  output logic                  out_sof,
  output logic                  out_eof,

  // Status events
  output logic                  ev_unaligned,
  output logic                  ev_frame_long,
  output logic                  ev_marker,
  output logic                  ev_frame_closed,
  output logic                  eof_close_accept,

  // Calibration port
  input  logic                  cal_req,
  input  logic                  cal_write,
  input  logic                  cal_proj,
  input  logic [9:0]            cal_column,
  input  logic [31:0]           cal_wdata,
  output logic                  cal_done,
  output logic [31:0]           cal_rdata,

  // Line buffer macros
  input  logic [8*LANES-1:0]    lb_coarse_p0,
  input  logic [8*LANES-1:0]    lb_coarse_p1,
  output logic                  lb_write_enable,
  output logic [7:0]            lb_write_address,
  output logic [31:0]           lb_write_data_p0,
  output logic [31:0]           lb_write_data_p1,
  output logic                  lb_read_enable,
  output logic [7:0]            lb_read_address,
  output logic                  lb_capture,

  // Calibration macros
  output logic [3:0]            cal_enable,
  output logic [3:0]            cal_write_enable,
  output logic [31:0]           cal_address,
  output logic [255:0]          cal_write_data,
  output logic [255:0]          cal_write_mask,
  output logic                  cal_capture,
  input  logic [255:0]          cal_rd_word
);

  localparam int BPL = 1024 / LANES;
  localparam int CW = $clog2(BPL);
  localparam logic [CW-1:0] LAST = CW'(BPL - 1);

  typedef struct packed {
    logic valid;
    logic sol;
    logic sof;
    logic eof;
  } beat_t;

  typedef enum logic [2:0] {
    CAL_IDLE,
    CAL_STAGE,
    CAL_ACCESS,
    CAL_CAPTURE,
    CAL_SELECT,
    CAL_DONE
  } cal_state_t;

  logic [CW-1:0]  counter_q;
  logic [CW-1:0]  counter_plus_q;
  logic           synced_q;
  logic           line_ok_q;
  logic           lb_valid_q;
  logic           frame_open_q;
  logic           frame_long_q;
  logic [12:0]    line_count_q;
  logic           in_ready_q;
  cal_state_t     cal_state_q;

  // Accept a beat
  assign accept = in_valid && in_ready_q;
  assign in_ready = in_ready_q;

  // Clock the beat state on accepted beats and in reset
  // The link's valid then drives the gate's enable instead of a select at every state bit. Synthesis folded that
  // select into the line count's increment, where in_valid missed setup by 0.58 ns (run 06k).
  logic beat_clk;

  hfu_clock_gate u_beat_gate (
    .clk        (clk),
    .enable     (accept || reset),
    .test_enable(scan_en),
    .gclk       (beat_clk)
  );

  // Check alignment against the column counter
  logic          counter_zero;
  logic          aligned;
  logic [CW-1:0] counter_next;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [CW-1:0] counter_d;
  /* verilator lint_on UNUSEDSIGNAL */

  assign counter_zero = counter_q == '0;
  assign aligned = in_sol ? counter_zero : synced_q && !counter_zero;
  assign counter_next = in_sol ? CW'(1) : (aligned ? counter_plus_q : '0);
  assign counter_d = reset ? '0 : (accept ? counter_next : counter_q);

  // Keep the counter plus one in a register of its own
  // The next column then reaches the macro address registers through selects alone. Computed from the counter in
  // the same cycle, the increment took in_valid as its carry input and missed setup there by 0.4 ns (run 06e). The
  // register's own increment is likewise taken from the register and selected after it, since an increment of the
  // selected next column put in_sol at the head of its carry chain (run 07d at global route).
  always_ff @(posedge beat_clk) begin
    if (reset) begin
      counter_q <= '0;
      counter_plus_q <= CW'(1);
      synced_q <= 1'b0;
    end else begin
      counter_q <= counter_next;
      counter_plus_q <= in_sol ? CW'(2) : (aligned ? counter_plus_q + CW'(1) : CW'(1));
      synced_q <= in_sol || aligned;
    end
  end

  // Track line buffer validity
  logic line_complete;

  assign line_complete = aligned && counter_q == LAST && line_ok_q && !in_eof;

  always_ff @(posedge beat_clk) begin
    if (reset) begin
      line_ok_q <= 1'b0;
      lb_valid_q <= 1'b0;
    end else begin
      if (!aligned) begin
        line_ok_q <= 1'b0;
      end else if (in_sol) begin
        line_ok_q <= 1'b1;
      end
      if (line_complete) begin
        lb_valid_q <= 1'b1;
      end else if (!aligned || in_eof) begin
        lb_valid_q <= 1'b0;
      end
    end
  end

  // Step the frame state
  logic        open_after_sof;
  logic        long_after_sof;
  logic        line_step;
  logic        long_hit;
  logic        long_after_line;
  logic        in_frame;
  logic        frame_close;
  logic        eof_close;
  logic        marker;

  assign open_after_sof = in_sof || frame_open_q;
  assign long_after_sof = !in_sof && frame_long_q;
  assign line_step = open_after_sof && in_sol && !long_after_sof;
  assign long_hit = line_step && !in_sof && line_count_q == 13'd4096;
  assign long_after_line = long_after_sof || long_hit;
  assign in_frame = open_after_sof && !long_after_line;
  assign frame_close = in_eof && open_after_sof;
  assign eof_close = frame_close && !long_after_line && accum_en;
  assign marker = (in_sof && frame_open_q) || (in_eof && !open_after_sof);

  always_ff @(posedge beat_clk) begin
    if (reset) begin
      frame_open_q <= 1'b0;
      frame_long_q <= 1'b0;
    end else begin
      frame_open_q <= open_after_sof && !in_eof;
      frame_long_q <= long_after_line;
    end
  end

  // Count the lines through a clock gate of their own, up to 4097, which is enough to mark the frame long
  // The markers reach only the gate's enable and a select between the restart value and the register's increment.
  // As selects of the increment itself, synthesis made them its carry input, and in_sof rippled through all 13
  // bits (run 07d at global route).
  logic        line_clk;
  logic [12:0] line_count_next;

  assign line_count_next = line_count_q + 13'd1;

  hfu_clock_gate u_line_gate (
    .clk        (clk),
    .enable     (reset || (accept && (in_sof || line_step))),
    .test_enable(scan_en),
    .gclk       (line_clk)
  );

  always_ff @(posedge line_clk) begin
    if (reset) begin
      line_count_q <= '0;
    end else if (in_sof) begin
      line_count_q <= {12'd0, in_sol};
    end else begin
      line_count_q <= line_count_next;
    end
  end

  // Register the status events
  always_ff @(posedge clk) begin
    if (reset) begin
      ev_unaligned <= 1'b0;
      ev_frame_long <= 1'b0;
      ev_marker <= 1'b0;
      ev_frame_closed <= 1'b0;
      eof_close_accept <= 1'b0;
    end else begin
      ev_unaligned <= accept && !aligned;
      ev_frame_long <= accept && long_hit;
      ev_marker <= accept && marker;
      ev_frame_closed <= accept && frame_close;
      eof_close_accept <= accept && eof_close;
    end
  end

  // Carry the beat markers to the south pins
  beat_t in_beat_q;
  beat_t rd_beat_q;
  beat_t xf_beat_q;
  beat_t u1_beat_q;
  beat_t u2_beat_q;
  beat_t h1_beat_q;
  beat_t h2_beat_q;
  beat_t h3_beat_q;
  beat_t h4_beat_q;
  beat_t f1_beat_q;
  beat_t f2_beat_q;
  beat_t out_beat_q;

  always_ff @(posedge clk) begin
    if (reset) begin
      in_beat_q <= '0;
      rd_beat_q <= '0;
      xf_beat_q <= '0;
      u1_beat_q <= '0;
      u2_beat_q <= '0;
      h1_beat_q <= '0;
      h2_beat_q <= '0;
      h3_beat_q <= '0;
      h4_beat_q <= '0;
      f1_beat_q <= '0;
      f2_beat_q <= '0;
      out_beat_q <= '0;
    end else begin
      in_beat_q <= {accept, accept && in_sol, accept && in_sof, accept && in_eof};
      rd_beat_q <= in_beat_q;
      xf_beat_q <= rd_beat_q;
      u1_beat_q <= xf_beat_q;
      u2_beat_q <= u1_beat_q;
      h1_beat_q <= u2_beat_q;
      h2_beat_q <= h1_beat_q;
      h3_beat_q <= h2_beat_q;
      h4_beat_q <= h3_beat_q;
      f1_beat_q <= h4_beat_q;
      f2_beat_q <= f1_beat_q;
      out_beat_q <= f2_beat_q;
    end
  end

  assign out_valid = out_beat_q.valid;
  assign out_sol = out_beat_q.sol;
  assign out_sof = out_beat_q.sof;
  assign out_eof = out_beat_q.eof;

  // Carry region and division request to H4
  logic       in_close_q;
  logic       rd_close_q;
  logic       xf_close_q;
  logic       u1_close_q;
  logic       u2_close_q;
  logic       h1_close_q;
  logic       h2_close_q;
  logic       h3_close_q;
  logic       h4_close_q;
  logic [3:0] in_region_q;
  logic [3:0] rd_region_q;
  logic [3:0] xf_region_q;
  logic [3:0] u1_region_q;
  logic [3:0] u2_region_q;
  logic [3:0] h1_region_q;
  logic [3:0] h2_region_q;
  logic [3:0] h3_region_q;
  logic [3:0] h4_region_q;

  always_ff @(posedge clk) begin
    in_close_q <= eof_close;
    in_region_q <= counter_q[CW-1 -: 4];
    rd_close_q <= in_close_q;
    rd_region_q <= in_region_q;
    xf_close_q <= rd_close_q;
    xf_region_q <= rd_region_q;
    u1_close_q <= xf_close_q;
    u1_region_q <= xf_region_q;
    u2_close_q <= u1_close_q;
    u2_region_q <= u1_region_q;
    h1_close_q <= u2_close_q;
    h1_region_q <= u2_region_q;
    h2_close_q <= h1_close_q;
    h2_region_q <= h1_region_q;
    h3_close_q <= h2_close_q;
    h3_region_q <= h2_region_q;
    h4_close_q <= h3_close_q;
    h4_region_q <= h3_region_q;
  end

  assign u2_valid = u2_beat_q.valid;
  assign u2_sof = u2_beat_q.sof;
  assign u2_region = u2_region_q;
  assign h4_valid = h4_beat_q.valid;
  assign h4_sof_start = h4_beat_q.sof;
  assign h4_eof_close = h4_close_q && h4_beat_q.valid;
  assign h4_region = h4_region_q;

  // Hand the beat attributes to the lanes
  logic in_mask_ok_q;
  logic in_frame_q;
  logic in_odd_q;

  always_ff @(posedge clk) begin
    if (accept) begin
      in_mask_ok_q <= aligned && lb_valid_q;
      in_frame_q <= in_frame;
      in_odd_q <= counter_q[0];
    end
  end

  assign beat_valid = in_beat_q.valid;
  assign beat_mask_ok = in_mask_ok_q;
  assign beat_in_frame = in_frame_q;
  assign beat_odd = in_odd_q;

  // Sequence a calibration access around one stall cycle
  // The access is staged at each calibration stack in the cycle before the stall, and the read word is selected at
  // each stack in the cycle after its capture, so that no path of the access crosses the strip in one cycle.
  logic cal_start;

  assign cal_start = cal_state_q == CAL_IDLE && cal_req;

  always_ff @(posedge clk) begin
    if (reset) begin
      cal_state_q <= CAL_IDLE;
      in_ready_q <= 1'b0;
    end else begin
      in_ready_q <= cal_state_q != CAL_STAGE;
      case (cal_state_q)
        CAL_IDLE: begin
          if (cal_req) begin
            cal_state_q <= CAL_STAGE;
          end
        end
        CAL_STAGE: cal_state_q <= CAL_ACCESS;
        CAL_ACCESS: cal_state_q <= CAL_CAPTURE;
        CAL_CAPTURE: cal_state_q <= CAL_SELECT;
        CAL_SELECT: cal_state_q <= CAL_DONE;
        default: cal_state_q <= CAL_IDLE;
      endcase
    end
  end

  assign cal_done = cal_state_q == CAL_DONE;

  // Find the macro of the column
  // Macros 0 and 1 form stack 0 and macros 2 and 3 stack 1, so bit 1 is the stack and bit 0 the macro in it.
  logic [1:0] cal_macro;

  if (LANES == 2) begin : gen_cal_map2
    assign cal_macro = {cal_column[0], cal_column[1]};
  end else begin : gen_cal_map4
    assign cal_macro = cal_column[1:0];
  end

  // Stage the access at each stack
  // The held request is copied every cycle, since the register file keeps it stable from before the request until
  // the access is done. The copies drive the macros' data and mask pins directly.
  logic [7:0] read_entry;

  assign read_entry = counter_d[CW-1 -: 8];

  logic [15:0] stage_read_entry;
  logic [1:0]  stage_start;
  logic [1:0]  stage_write;
  logic [1:0]  stage_upper;
  logic [1:0]  stage_proj;
  logic [15:0] stage_entry;
  logic [63:0] stage_wdata;
  logic [63:0] stack_rdata;

  for (genvar s = 0; s < 2; s++) begin : gen_stack
    logic        start_q;
    logic        write_q;
    logic        upper_q;
    logic        proj_q;
    logic [7:0]  entry_q;
    logic [31:0] wdata_q;
    logic [63:0] stack_word;
    logic        read_clk;
    logic [31:0] read_q;

    always_ff @(posedge clk) begin
      if (reset) begin
        start_q <= 1'b0;
      end else begin
        start_q <= cal_start;
      end
    end

    // Follow the column counter at the stack
    // Each stack finds its next read entry from its own copy of the counter and of in_ready, so only the link's
    // inputs cross the strip to its address registers. From the shared counter the entry reached stack C through
    // a gate that drove 330 fF, and in_valid missed setup there by 0.59 ns (run 06k).
    logic          ready_q;
    logic          column_clk;
    logic [CW-1:0] column_q;
    logic [CW-1:0] column_plus_q;
    logic          column_synced_q;
    logic          column_accept;
    logic          column_zero;
    logic          column_aligned;
    logic [CW-1:0] column_next;
    /* verilator lint_off UNUSEDSIGNAL */
    logic [CW-1:0] column_d;
    /* verilator lint_on UNUSEDSIGNAL */

    always_ff @(posedge clk) begin
      if (reset) begin
        ready_q <= 1'b0;
      end else begin
        ready_q <= cal_state_q != CAL_STAGE;
      end
    end

    assign column_accept = in_valid && ready_q;
    assign column_zero = column_q == '0;
    assign column_aligned = in_sol ? column_zero : column_synced_q && !column_zero;
    assign column_next = in_sol ? CW'(1) : (column_aligned ? column_plus_q : '0);
    assign column_d = reset ? '0 : (column_accept ? column_next : column_q);

    hfu_clock_gate u_column_gate (
      .clk        (clk),
      .enable     (column_accept || reset),
      .test_enable(scan_en),
      .gclk       (column_clk)
    );

    always_ff @(posedge column_clk) begin
      if (reset) begin
        column_q <= '0;
        column_plus_q <= CW'(1);
        column_synced_q <= 1'b0;
      end else begin
        column_q <= column_next;
        column_plus_q <= in_sol ? CW'(2) : (column_aligned ? column_plus_q + CW'(1) : CW'(1));
        column_synced_q <= in_sol || column_aligned;
      end
    end

    assign stage_read_entry[8*s +: 8] = column_d[CW-1 -: 8];

    always_ff @(posedge clk) begin
      write_q <= cal_write && cal_macro[1] == 1'(s);
      upper_q <= cal_macro[0];
      proj_q <= cal_proj;
      entry_q <= cal_column[9:2];
      wdata_q <= cal_wdata;
    end

    // Select the read word at the stack
    assign stack_word = upper_q ? cal_rd_word[64*(2*s+1) +: 64] : cal_rd_word[64*(2*s) +: 64];

    hfu_clock_gate u_read_gate (
      .clk        (clk),
      .enable     (cal_state_q == CAL_SELECT),
      .test_enable(scan_en),
      .gclk       (read_clk)
    );

    always_ff @(posedge read_clk) begin
      read_q <= proj_q ? stack_word[63:32] : stack_word[31:0];
    end

    assign stage_start[s] = start_q;
    assign stage_write[s] = write_q;
    assign stage_upper[s] = upper_q;
    assign stage_proj[s] = proj_q;
    assign stage_entry[8*s +: 8] = entry_q;
    assign stage_wdata[32*s +: 32] = wdata_q;
    assign stack_rdata[32*s +: 32] = read_q;
  end

  assign cal_rdata = cal_macro[1] ? stack_rdata[63:32] : stack_rdata[31:0];

  // Drive the calibration macros
  logic [3:0]  cal_enable_q;
  logic [3:0]  cal_write_enable_q;
  logic [31:0] cal_address_q;

  always_ff @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      cal_enable_q[m] <= !reset;
      cal_write_enable_q[m] <= !reset && stage_start[m/2] && stage_write[m/2] && stage_upper[m/2] == 1'(m % 2);
      cal_address_q[8*m +: 8] <= stage_start[m/2] ? stage_entry[8*(m/2) +: 8] : stage_read_entry[8*(m/2) +: 8];
    end
  end

  assign cal_enable = cal_enable_q;
  assign cal_write_enable = cal_write_enable_q;
  assign cal_address = cal_address_q;

`ifndef SYNTHESIS
  // Check that each stack's copy of the counter and of in_ready follows the shared one
  always @(posedge clk) begin
    for (int s = 0; s < 2; s++) begin
      if (!reset && stage_read_entry[8*s +: 8] != read_entry) begin
        $error("calibration stack %0d reads entry %0d, the counter gives %0d", s, stage_read_entry[8*s +: 8], read_entry);
      end
    end
  end

  // Check that a stack's write word and projector stay put at every edge where one of its macros writes
  // The constraints take the hold check off the macros' data and mask pins on that ground.
  always @(posedge clk) begin
    for (int m = 0; m < 4; m++) begin
      if (cal_write_enable_q[m] && (stage_wdata[32*(m/2) +: 32] != cal_wdata || stage_proj[m/2] != cal_proj)) begin
        $error("calibration macro %0d write word changes at its write edge", m);
      end
    end
  end
`endif

  for (genvar m = 0; m < 4; m++) begin : gen_cal_pins
    assign cal_write_data[64*m +: 64] = {stage_wdata[32*(m/2) +: 32], stage_wdata[32*(m/2) +: 32]};
    assign cal_write_mask[64*m +: 64] = {{32{stage_proj[m/2]}}, {32{!stage_proj[m/2]}}};
  end
  assign cal_capture = in_beat_q.valid || cal_state_q == CAL_CAPTURE;

  // Drive the line buffer macros
  logic       write_next;
  logic [7:0] write_entry;
  logic       read_meets_write;

  if (LANES == 2) begin : gen_lb_pair
    logic [15:0] rd_coarse_hold_p0_q;
    logic [15:0] rd_coarse_hold_p1_q;

    // Hold the even beat so that the whole word is written after the odd beat.
    // Writing each half at once would meet the odd beat's read of the same entry.
    always_ff @(posedge clk) begin
      if (in_beat_q.valid && !in_odd_q) begin
        rd_coarse_hold_p0_q <= lb_coarse_p0;
        rd_coarse_hold_p1_q <= lb_coarse_p1;
      end
    end

    assign write_next = accept && counter_q[0];
    assign read_meets_write = write_next && write_entry == read_entry;
    assign lb_write_data_p0 = {lb_coarse_p0, rd_coarse_hold_p0_q};
    assign lb_write_data_p1 = {lb_coarse_p1, rd_coarse_hold_p1_q};
  end else begin : gen_lb_single
    // Compare the counter with the column that it moves to, without the next column itself
    // The write entry is the counter, so the two meet only where the next column is 1 or 0.
    assign write_next = accept;
    assign read_meets_write = accept && (in_sol ? counter_q == CW'(1) : counter_zero);
    assign lb_write_data_p0 = lb_coarse_p0;
    assign lb_write_data_p1 = lb_coarse_p1;
  end

  assign write_entry = counter_q[CW-1 -: 8];

  logic       lb_write_enable_q;
  logic [7:0] lb_write_address_q;
  logic       lb_read_enable_q;
  logic [7:0] lb_read_address_q;

  // Skip the read when it would meet the write of the same entry.
  // This happens only after an unaligned beat, which clears lb_valid, so the word is unused.
  always_ff @(posedge clk) begin
    lb_write_enable_q <= !reset && write_next;
    lb_read_enable_q <= !reset && !read_meets_write;
    lb_read_address_q <= read_entry;
    if (accept) begin
      lb_write_address_q <= write_entry;
    end
  end

  assign lb_write_enable = lb_write_enable_q;
  assign lb_write_address = lb_write_address_q;
  assign lb_read_enable = lb_read_enable_q;
  assign lb_read_address = lb_read_address_q;
  assign lb_capture = in_beat_q.valid;

endmodule
