// Reset X testbench
`timescale 1ns/1ps

module reset_x_tb;

  localparam int ORDERS = 3;
  localparam real CLK_PERIOD = 7.30;
  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_LENGTH = 80.0;
  localparam real RELEASE_GAP = 203.7;
  localparam int CYCLES_AFTER = 64;
  localparam int REPORT_LIMIT = 8;

  // Keep the clock phases apart, so that no clk edge meets a pclk edge
  localparam real CLK_PHASE = 2.05;
  localparam real PCLK_PHASE = 6.7;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [ORDERS-1:0] rst_n = '0;
  logic [ORDERS-1:0] presetn = '0;

  wire [ORDERS-1:0] in_ready;
  wire [ORDERS-1:0] out_valid;
  wire [ORDERS-1:0] out_sol;
  wire [ORDERS-1:0] out_sof;
  wire [ORDERS-1:0] out_eof;
  wire [ORDERS-1:0] apb_ready;
  wire [ORDERS-1:0] apb_slverr;
  wire [63:0] out_height [ORDERS];
  wire [7:0] out_used [ORDERS];
  wire [3:0] out_conflict [ORDERS];
  wire [31:0] apb_rdata [ORDERS];

  // Build one unit per release order
  for (genvar order = 0; order < ORDERS; order++) begin : gen_order
    hfu dut (
      .clk            (clk),
      .rst_n          (rst_n[order]),
      .in_valid       (1'b0),
      .in_ready       (in_ready[order]),
      .in_sol         (1'b0),
      .in_sof         (1'b0),
      .in_eof         (1'b0),
      .in_p0_coarse   (32'd0),
      .in_p0_mid      (32'd0),
      .in_p0_fine     (48'd0),
      .in_p0_mod      (32'd0),
      .in_p0_sat      (4'd0),
      .in_p1_coarse   (32'd0),
      .in_p1_mid      (32'd0),
      .in_p1_fine     (48'd0),
      .in_p1_mod      (32'd0),
      .in_p1_sat      (4'd0),
      .in_laser_height(64'd0),
      .in_laser_valid (4'd0),
      .out_valid      (out_valid[order]),
      .out_sol        (out_sol[order]),
      .out_sof        (out_sof[order]),
      .out_eof        (out_eof[order]),
      .out_height     (out_height[order]),
      .out_used       (out_used[order]),
      .out_conflict   (out_conflict[order]),
      .pclk           (pclk),
      .presetn        (presetn[order]),
      .apb_addr       (14'd0),
      .apb_sel        (1'b0),
      .apb_enable     (1'b0),
      .apb_write      (1'b0),
      .apb_wdata      (32'd0),
      .apb_rdata      (apb_rdata[order]),
      .apb_ready      (apb_ready[order]),
      .apb_slverr     (apb_slverr[order]),
      .scan_en        (1'b0),
      .scan_mode      (1'b0),
      .scan_in        (9'd0),
      .scan_out       ()
    );
  end

  int failures [ORDERS];
  int core_edges [ORDERS];
  bit ready_seen [ORDERS];
  int checked_edges;
  int clk_edges;
  int pclk_edges;

  function automatic string order_name(int order);
    case (order)
      0: return "together";
      1: return "core first";
      default: return "APB first";
    endcase
  endfunction

  // Report a value that is unknown or differs from its reset value
  task automatic expect_value(int order, string clock, string name, logic [63:0] value, logic [63:0] expected);
    string problem;

    if ($isunknown(value)) begin
      problem = $sformatf("is unknown (%0h)", value);
    end else if (value != expected) begin
      problem = $sformatf("is %0h, not %0h", value, expected);
    end else begin
      return;
    end
    failures[order]++;
    if (failures[order] <= REPORT_LIMIT) begin
      $display("FAIL %s: %s %s at the %s edge at %0.2f ns", order_name(order), name, problem, clock, $realtime);
    end
  endtask

  // Check every output of every unit just ahead of a clock edge
  task automatic check_outputs(string clock);
    logic ready_expected;

    if ($realtime < RESET_LENGTH) begin
      return;
    end
    checked_edges++;
    for (int order = 0; order < ORDERS; order++) begin

      // Allow in_ready to rise at the third or fourth clk edge after rst_n rises
      ready_expected = rst_n[order] && core_edges[order] >= 4;
      if (rst_n[order] && core_edges[order] == 3 && !$isunknown(in_ready[order])) begin
        ready_expected = in_ready[order];
      end
      expect_value(order, clock, "in_ready", 64'(in_ready[order]), 64'(ready_expected));
      if (in_ready[order] === 1'b1 && !ready_seen[order]) begin
        ready_seen[order] = 1'b1;
        $display("reset-x: %s: in_ready high after clk edge %0d since rst_n rose", order_name(order), core_edges[order]);
      end

      expect_value(order, clock, "out_valid", 64'(out_valid[order]), 64'd0);
      expect_value(order, clock, "out_sol", 64'(out_sol[order]), 64'd0);
      expect_value(order, clock, "out_sof", 64'(out_sof[order]), 64'd0);
      expect_value(order, clock, "out_eof", 64'(out_eof[order]), 64'd0);
      expect_value(order, clock, "apb_ready", 64'(apb_ready[order]), 64'd0);
      expect_value(order, clock, "apb_slverr", 64'(apb_slverr[order]), 64'd0);
      expect_value(order, clock, "out_height", out_height[order], 64'd0);
      expect_value(order, clock, "out_used", 64'(out_used[order]), 64'd0);
      expect_value(order, clock, "out_conflict", 64'(out_conflict[order]), 64'd0);
      expect_value(order, clock, "apb_rdata", 64'(apb_rdata[order]), 64'd0);
    end
  endtask

  // Drive clk and count its edges since each core reset ended
  initial begin
    #(CLK_PHASE);
    forever begin
      check_outputs("clk");
      clk = 1'b1;
      clk_edges++;
      for (int order = 0; order < ORDERS; order++) begin
        core_edges[order] = rst_n[order] ? core_edges[order] + 1 : 0;
      end
      #(CLK_PERIOD / 2);
      clk = 1'b0;
      #(CLK_PERIOD / 2);
    end
  end

  // Drive pclk
  initial begin
    #(PCLK_PHASE);
    forever begin
      check_outputs("pclk");
      pclk = 1'b1;
      pclk_edges++;
      #(PCLK_PERIOD / 2);
      pclk = 1'b0;
      #(PCLK_PERIOD / 2);
    end
  end

  // Release the resets in each order after the minimum length
  initial begin
    $display("reset-x: resets low for %0.1f ns, then released together, core first and APB first", RESET_LENGTH);
    fork
      begin
        #(RESET_LENGTH);
        rst_n[0] = 1'b1;
        presetn[0] = 1'b1;
        rst_n[1] = 1'b1;
        presetn[2] = 1'b1;
        $display("reset-x: first releases at %0.2f ns", $realtime);
      end
      begin
        #(RESET_LENGTH + RELEASE_GAP);
        presetn[1] = 1'b1;
        rst_n[2] = 1'b1;
        $display("reset-x: second releases at %0.2f ns", $realtime);
      end
    join
  end

  // Run on after the last release and sum up
  initial begin
    int passed;

    #(RESET_LENGTH + RELEASE_GAP + CYCLES_AFTER * CLK_PERIOD);
    $display("reset-x: %0d clk and %0d pclk edges, %0d checked", clk_edges, pclk_edges, checked_edges);
    passed = 0;
    for (int order = 0; order < ORDERS; order++) begin
      if (failures[order] == 0) begin
        passed++;
        $display("order %s: no output unknown, every output at its reset value, pass", order_name(order));
      end else begin
        $display("FAIL order %s: %0d wrong or unknown samples", order_name(order), failures[order]);
      end
    end
    $display("reset-x: %0d of %0d release orders clean", passed, ORDERS);
    if (passed != ORDERS) begin
      $fatal(1, "reset-x failed");
    end
    $finish;
  end

endmodule
