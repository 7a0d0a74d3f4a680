// Calibration macro
module hfu_cal_ram (
  input  logic        clk,
  input  logic        scan_en,

  // Single port
  input  logic        enable,
  input  logic        write_enable,
  input  logic [7:0]  address,
  input  logic [63:0] write_data,
  input  logic [63:0] write_mask,
  input  logic        capture,
  output logic [63:0] rd_word
);

  logic [63:0] read_data;

  // Tie off the BIST pins
  RM_IHPSG13_1P_256x64_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (enable),
    .A_WEN      (write_enable),
    .A_REN      (enable),
    .A_ADDR     (address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (read_data),
    .A_BM       (write_mask),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (64'd0),
    .A_BIST_BM  (64'd0)
  );

  // Capture the read word at the pins
  logic rd_clk;
  logic [63:0] rd_word_q;

  hfu_clock_gate u_gate_rd (
    .clk        (clk),
    .enable     (capture),
    .test_enable(scan_en),
    .gclk       (rd_clk)
  );

  always_ff @(posedge rd_clk) begin
    rd_word_q <= read_data;
  end

  assign rd_word = rd_word_q;

endmodule
