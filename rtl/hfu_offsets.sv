// Region offset sets and broadcast
module hfu_offsets #(
  parameter int LANES = 4
) (
  input  logic                  clk,
  input  logic                  reset,
  input  logic                  scan_en,
  input  logic                  offset_en,
  input  logic                  offset_clear,
  input  logic                  eof_close_accept,
  input  logic                  eof_accumulated,
  input  logic                  u2_valid,
  input  logic                  u2_sof,
  input  logic [3:0]            u2_region,
  output logic                  division_start,
  output logic                  division_cancel,
  input  logic                  result_valid,
  input  logic [4:0]            result_index,
  input  logic                  result_keep,
  input  logic [15:0]           result_value,
  input  logic                  division_done,
  output logic [LANES*32-1:0]   bcast_offset,
  input  logic [4:0]            read_index,
  output logic [15:0]           read_value,
  output logic                  ev_offset_late
);

  localparam int ROWS = 32;

  logic            pending_q;
  logic [3:0]      close_q;
  logic            ready_q;
  logic            late_q;
  logic            sof_at_u2;
  logic            late;
  logic            swap;
  logic            cancel;
  logic            finish;
  logic            shadow_write;
  logic [ROWS-1:0] written_q;
  logic [15:0]     active_value [ROWS];
  logic [15:0]     shadow_value [ROWS];
  logic [15:0]     selected [2];
  logic [31:0]     h1_offset_q;
  logic [31:0]     h2_offset_q;

  // Decide at the sof beat
  assign sof_at_u2 = u2_valid && u2_sof;
  assign late = sof_at_u2 && pending_q;
  assign swap = sof_at_u2 && !pending_q && ready_q;
  assign cancel = late || offset_clear;
  assign finish = division_done && pending_q && !cancel;

  // Start and stop the divider
  assign division_start = eof_accumulated && pending_q && !cancel;
  assign division_cancel = cancel;

  // Carry each division request to U2 with its in_eof beat
  // An in_sof beat at U2 may cancel only the division of an in_eof beat accepted before it, so a request marks the
  // division pending when its beat reaches U2. A clear discards the requests of beats accepted before it.
  always_ff @(posedge clk) begin
    if (reset) begin
      close_q <= '0;
    end else begin
      close_q <= {close_q[2:0] & {3{!offset_clear}}, eof_close_accept};
    end
  end

  // Track the division
  always_ff @(posedge clk) begin
    if (reset) begin
      pending_q <= 1'b0;
    end else if (close_q[3] && !offset_clear) begin
      pending_q <= 1'b1;
    end else if (cancel || finish) begin
      pending_q <= 1'b0;
    end
  end

  always_ff @(posedge clk) begin
    if (reset || offset_clear || swap) begin
      ready_q <= 1'b0;
    end else if (finish) begin
      ready_q <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (reset) begin
      late_q <= 1'b0;
    end else begin
      late_q <= late;
    end
  end

  assign ev_offset_late = late_q;

  // Write the shadow set
  // A region without residuals keeps its active offset, so its shadow row is left unwritten and is not copied at the swap.
  assign shadow_write = result_valid && !cancel && !result_keep;

  always_ff @(posedge clk) begin
    if (reset || division_start) begin
      written_q <= '0;
    end else if (shadow_write) begin
      written_q[result_index] <= 1'b1;
    end
  end

  for (genvar r = 0; r < ROWS; r++) begin : gen_row
    logic        shadow_clk;
    logic        active_clk;
    logic [15:0] shadow_q;
    logic [15:0] active_q;

    hfu_clock_gate u_shadow_gate (
      .clk        (clk),
      .enable     (shadow_write && (result_index == 5'(r))),
      .test_enable(scan_en),
      .gclk       (shadow_clk)
    );

    always_ff @(posedge shadow_clk) begin
      shadow_q <= result_value;
    end

    // Swap or clear the active row
    hfu_clock_gate u_active_gate (
      .clk        (clk),
      .enable     ((swap && written_q[r]) || offset_clear || reset),
      .test_enable(scan_en),
      .gclk       (active_clk)
    );

    always_ff @(posedge active_clk) begin
      if (reset || offset_clear) begin
        active_q <= 16'd0;
      end else begin
        active_q <= shadow_q;
      end
    end

    assign shadow_value[r] = shadow_q;
    assign active_value[r] = active_q;
  end

  // Select the offsets of the beat's region
  always_comb begin
    for (int p = 0; p < 2; p++) begin
      if (swap && written_q[16*p + int'(u2_region)]) begin
        selected[p] = shadow_value[16*p + int'(u2_region)];
      end else begin
        selected[p] = active_value[16*p + int'(u2_region)];
      end
    end
  end

  always_ff @(posedge clk) begin
    h1_offset_q <= offset_en ? {selected[1], selected[0]} : 32'd0;
  end

  // Broadcast to the lanes
  always_ff @(posedge clk) begin
    h2_offset_q <= h1_offset_q;
  end

  for (genvar l = 0; l < LANES; l++) begin : gen_lane
    logic [31:0] h3_offset_q;

    always_ff @(posedge clk) begin
      h3_offset_q <= h2_offset_q;
    end

    assign bcast_offset[l*32 +: 32] = h3_offset_q;
  end

  // Read the active set
  assign read_value = active_value[read_index];

endmodule
