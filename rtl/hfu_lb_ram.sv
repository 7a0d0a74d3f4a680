// Line buffer macro
module hfu_lb_ram (
  input  logic        clk,
  input  logic        scan_en,

  // Write port
  input  logic        write_enable,
  input  logic [7:0]  write_address,
  input  logic [31:0] write_data,

  // Read port
  input  logic        read_enable,
  input  logic [7:0]  read_address,
  input  logic        capture,
  output logic [31:0] rd_word
);

  logic [31:0] read_data;

  // Tie off the BIST pins
  /* verilator lint_off PINCONNECTEMPTY */
  RM_IHPSG13_2P_256x32_c2_bm_bist u_macro (
    .A_CLK      (clk),
    .A_MEN      (write_enable),
    .A_WEN      (write_enable),
    .A_REN      (1'b0),
    .A_ADDR     (write_address),
    .A_DIN      (write_data),
    .A_DLY      (1'b1),
    .A_DOUT     (),
    .A_BM       ({32{1'b1}}),
    .A_BIST_CLK (1'b0),
    .A_BIST_EN  (1'b0),
    .A_BIST_MEN (1'b0),
    .A_BIST_WEN (1'b0),
    .A_BIST_REN (1'b0),
    .A_BIST_ADDR(8'd0),
    .A_BIST_DIN (32'd0),
    .A_BIST_BM  (32'd0),
    .B_CLK      (clk),
    .B_MEN      (read_enable),
    .B_WEN      (1'b0),
    .B_REN      (read_enable),
    .B_ADDR     (read_address),
    .B_DIN      (32'd0),
    .B_DLY      (1'b1),
    .B_DOUT     (read_data),
    .B_BM       (32'd0),
    .B_BIST_CLK (1'b0),
    .B_BIST_EN  (1'b0),
    .B_BIST_MEN (1'b0),
    .B_BIST_WEN (1'b0),
    .B_BIST_REN (1'b0),
    .B_BIST_ADDR(8'd0),
    .B_BIST_DIN (32'd0),
    .B_BIST_BM  (32'd0)
  );
  /* verilator lint_on PINCONNECTEMPTY */

  // Capture the read word at the pins
  logic rd_clk;
  logic [31:0] rd_word_q;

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

`ifndef SYNTHESIS
  // Check that the ports never meet on one entry
  always @(posedge clk) begin
    if (write_enable && read_enable && write_address == read_address) begin
      $error("line buffer read and write of entry %0d in one cycle", write_address);
    end
  end
`endif

endmodule
