// Region residual accumulator
module hfu_accum #(
  parameter int LANES = 4
) (
  input  logic                   clk,
  input  logic                   reset,
  input  logic                   scan_en,
  input  logic                   h4_valid,
  input  logic                   h4_sof_start,
  input  logic                   h4_eof_close,
  input  logic [3:0]             h4_region,
  input  logic [2*LANES-1:0]     h4_res_valid,
  input  logic [2*LANES*17-1:0]  h4_res,
  output logic                   eof_accumulated,
  input  logic [4:0]             read_index,
  output logic [35:0]            read_sum,
  output logic [18:0]            read_count
);

  localparam int ROWS = 32;

  logic                      f1_sof_q;
  logic                      f1_eof_q;
  logic [3:0]                f1_region_q;
  logic [2*LANES-1:0]        f1_hit_q;
  logic signed [16:0]        f1_res_q [2*LANES];
  logic                      f2_sof_q;
  logic                      f2_eof_q;
  logic [3:0]                f2_region_q;
  logic [1:0]                f2_any_q;
  logic signed [18:0]        f2_sum_q [2];
  logic [2:0]                f2_count_q [2];
  logic signed [18:0]        beat_sum [2];
  logic [2:0]                beat_count [2];
  logic [3:0]                select0_q [2];
  logic [3:0]                select1_q [2];
  logic [3:0]                select2_q [2];
  logic [11:0]               low [2];
  logic [11:0]               middle [2];
  logic [11:0]               high [2];
  logic [11:0]               count_low [2];
  logic [6:0]                count_high [2];
  logic [1:0]                clear0;
  logic                      read_stale;
  logic [12:0]               low_add [2];
  logic [12:0]               count_low_add [2];
  logic [12:0]               middle_beat [2];
  logic [12:0]               middle_add [2];
  logic [6:0]                count_high_add [2];
  logic [11:0]               high_beat [2];
  logic [11:0]               high_add [2];
  logic [1:0]                part1_any_q;
  logic [3:0]                part1_region_q;
  logic [1:0]                part1_clear_q;
  logic [1:0]                part1_carry_q;
  logic [1:0]                part1_count_carry_q;
  logic [6:0]                part1_beat_q [2];
  logic                      part1_eof_q;
  logic [1:0]                part2_any_q;
  logic [3:0]                part2_region_q;
  logic [1:0]                part2_clear_q;
  logic [1:0]                part2_carry_q;
  logic [1:0]                part2_sign_q;
  logic                      part2_eof_q;
  logic [11:0]               row_low [ROWS];
  logic [11:0]               row_middle [ROWS];
  logic [11:0]               row_high [ROWS];
  logic [11:0]               row_count_low [ROWS];
  logic [6:0]                row_count_high [ROWS];
  logic [ROWS-1:0]           hit0;
  logic [ROWS-1:0]           hit1;
  logic [ROWS-1:0]           hit2;
  logic [ROWS-1:0]           stale_q;
  logic                      eof_accumulated_q;

  // Gather the residuals
  always_ff @(posedge clk) begin
    if (reset) begin
      f1_sof_q <= 1'b0;
      f1_eof_q <= 1'b0;
      f1_hit_q <= '0;
    end else begin
      f1_sof_q <= h4_valid && h4_sof_start;
      f1_eof_q <= h4_valid && h4_eof_close;
      f1_hit_q <= h4_valid ? h4_res_valid : '0;
    end
  end

  always_ff @(posedge clk) begin
    f1_region_q <= h4_region;
    for (int i = 0; i < 2*LANES; i++) begin
      f1_res_q[i] <= (h4_valid && h4_res_valid[i]) ? h4_res[i*17 +: 17] : 17'd0;
    end
  end

  // Add the lanes of each projector
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      beat_sum[p] = '0;
      beat_count[p] = '0;
      for (int l = 0; l < LANES; l++) begin
        beat_sum[p] = beat_sum[p] + 19'(f1_res_q[2*l+p]);
        beat_count[p] = beat_count[p] + 3'(f1_hit_q[2*l+p]);
      end
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      f2_sof_q <= 1'b0;
      f2_eof_q <= 1'b0;
      f2_any_q <= 2'b00;
    end else begin
      f2_sof_q <= f1_sof_q;
      f2_eof_q <= f1_eof_q;
      for (int p = 0; p < 2; p++) begin
        f2_any_q[p] <= beat_count[p] != 3'd0;
      end
    end
  end

  always_ff @(posedge clk) begin
    f2_region_q <= f1_region_q;
    for (int p = 0; p < 2; p++) begin
      f2_sum_q[p] <= beat_sum[p];
      f2_count_q[p] <= beat_count[p];
    end
  end

  // Select the rows one edge ahead
  // A beat with residuals takes its projector's multiplexers. The divider reads only between the eof beat and the next sof beat,
  // when no beat carries residuals, and it waits a cycle after each change of its index.
  always_ff @(posedge clk) begin
    for (int p = 0; p < 2; p++) begin
      select0_q[p] <= (beat_count[p] != 3'd0) ? f1_region_q : read_index[3:0];
      select1_q[p] <= f2_any_q[p] ? f2_region_q : read_index[3:0];
      select2_q[p] <= part1_any_q[p] ? part1_region_q : read_index[3:0];
    end
  end

  // Read each part of the selected rows
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      low[p] = row_low[16*p + int'(select0_q[p])];
      count_low[p] = row_count_low[16*p + int'(select0_q[p])];
      middle[p] = row_middle[16*p + int'(select1_q[p])];
      count_high[p] = row_count_high[16*p + int'(select1_q[p])];
      high[p] = row_high[16*p + int'(select2_q[p])];
      clear0[p] = f2_sof_q || stale_q[16*p + int'(select0_q[p])];
    end
  end

  // Serve the divider
  assign read_stale = stale_q[read_index];
  assign read_sum = read_stale ? 36'd0 : {high[read_index[4]], middle[read_index[4]], low[read_index[4]]};
  assign read_count = read_stale ? 19'd0 : {count_high[read_index[4]], count_low[read_index[4]]};

  // Add the low part at edge 11
  // The sums are added in three 12-bit parts on successive edges, with the carry registered between them.
  // Each part is read and written in one cycle, so a beat always sees the parts written by the beat before it.
  // A cleared row takes the beat alone, chosen after the adder to keep the row lookup off the carry path.
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      low_add[p] = clear0[p] ? {1'b0, f2_sum_q[p][11:0]} : {1'b0, low[p]} + {1'b0, f2_sum_q[p][11:0]};
      count_low_add[p] = clear0[p] ? 13'(f2_count_q[p]) : {1'b0, count_low[p]} + 13'(f2_count_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part1_any_q <= 2'b00;
    end else begin
      part1_any_q <= f2_any_q;
    end
  end

  always_ff @(posedge clk) begin
    part1_region_q <= f2_region_q;
    for (int p = 0; p < 2; p++) begin
      part1_clear_q[p] <= clear0[p];
      part1_carry_q[p] <= low_add[p][12];
      part1_count_carry_q[p] <= count_low_add[p][12];
      part1_beat_q[p] <= f2_sum_q[p][18:12];
    end
  end

  // Add the middle part at edge 12
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      middle_beat[p] = {1'b0, {5{part1_beat_q[p][6]}}, part1_beat_q[p]} + 13'(part1_carry_q[p]);
      middle_add[p] = part1_clear_q[p] ? middle_beat[p] : {1'b0, middle[p]} + middle_beat[p];
      count_high_add[p] = part1_clear_q[p] ? 7'(part1_count_carry_q[p]) : count_high[p] + 7'(part1_count_carry_q[p]);
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      part2_any_q <= 2'b00;
    end else begin
      part2_any_q <= part1_any_q;
    end
  end

  always_ff @(posedge clk) begin
    part2_region_q <= part1_region_q;
    for (int p = 0; p < 2; p++) begin
      part2_clear_q[p] <= part1_clear_q[p];
      part2_carry_q[p] <= middle_add[p][12];
      part2_sign_q[p] <= part1_beat_q[p][6];
    end
  end

  // Add the high part at edge 13
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      high_beat[p] = {12{part2_sign_q[p]}} + 12'(part2_carry_q[p]);
      high_add[p] = part2_clear_q[p] ? high_beat[p] : high[p] + high_beat[p];
    end
  end

  // Mark the rows that read as zero
  // Reset and the sof beat mark every row stale instead of clearing 1,760 flip-flops. A stale row reads as zero until its next write.
  always_comb begin
    for (int r = 0; r < ROWS; r++) begin
      hit0[r] = f2_any_q[r / 16] && (f2_region_q == 4'(r % 16));
      hit1[r] = part1_any_q[r / 16] && (part1_region_q == 4'(r % 16));
      hit2[r] = part2_any_q[r / 16] && (part2_region_q == 4'(r % 16));
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      stale_q <= '1;
    end else if (f2_sof_q) begin
      stale_q <= ~hit0;
    end else begin
      stale_q <= stale_q & ~hit0;
    end
  end

  // Write each part of a row behind its own clock gate
  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    localparam int P = r / 16;

    logic        low_clk;
    logic        middle_clk;
    logic        high_clk;
    logic [11:0] low_q;
    logic [11:0] middle_q;
    logic [11:0] high_q;
    logic [11:0] count_low_q;
    logic [6:0]  count_high_q;

    hfu_clock_gate u_low_gate (
      .clk        (clk),
      .enable     (hit0[r]),
      .test_enable(scan_en),
      .gclk       (low_clk)
    );

    hfu_clock_gate u_middle_gate (
      .clk        (clk),
      .enable     (hit1[r]),
      .test_enable(scan_en),
      .gclk       (middle_clk)
    );

    hfu_clock_gate u_high_gate (
      .clk        (clk),
      .enable     (hit2[r]),
      .test_enable(scan_en),
      .gclk       (high_clk)
    );

    always_ff @(posedge low_clk) begin
      low_q <= low_add[P][11:0];
      count_low_q <= count_low_add[P][11:0];
    end

    always_ff @(posedge middle_clk) begin
      middle_q <= middle_add[P][11:0];
      count_high_q <= count_high_add[P];
    end

    always_ff @(posedge high_clk) begin
      high_q <= high_add[P];
    end

    assign row_low[r] = low_q;
    assign row_middle[r] = middle_q;
    assign row_high[r] = high_q;
    assign row_count_low[r] = count_low_q;
    assign row_count_high[r] = count_high_q;
  end

  // Signal the accumulated eof beat
  always_ff @(posedge clk) begin
    if (reset) begin
      part1_eof_q <= 1'b0;
      part2_eof_q <= 1'b0;
      eof_accumulated_q <= 1'b0;
    end else begin
      part1_eof_q <= f2_eof_q;
      part2_eof_q <= part1_eof_q;
      eof_accumulated_q <= part2_eof_q;
    end
  end

  assign eof_accumulated = eof_accumulated_q;

endmodule
