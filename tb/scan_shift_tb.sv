// Scan shift flush testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam real PERIOD = 40.0;
  localparam int MARGIN = 64;
  localparam int MAX_SHIFTS = 16384;

  logic clk = 1'b0;
  logic pclk = 1'b0;
  logic [8:0] scan_in = '0;
  wire [8:0] scan_out;

  hfu dut (
    .clk            (clk),
    .rst_n          (1'b1),
    .in_valid       (1'b0),
    .in_ready       (),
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
    .out_valid      (),
    .out_sol        (),
    .out_sof        (),
    .out_eof        (),
    .out_height     (),
    .out_used       (),
    .out_conflict   (),
    .pclk           (pclk),
    .presetn        (1'b1),
    .apb_addr       (14'd0),
    .apb_sel        (1'b0),
    .apb_enable     (1'b0),
    .apb_write      (1'b0),
    .apb_wdata      (32'd0),
    .apb_rdata      (),
    .apb_ready      (),
    .apb_slverr     (),
    .scan_en        (1'b1),
    .scan_mode      (1'b1),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  int length [CHAINS];
  int shifts;
  bit pattern [CHAINS][MAX_SHIFTS];
  logic observed [CHAINS][MAX_SHIFTS];

  // Count the flip-flops of each chain in the flow's listing
  task automatic read_chains();
    string chain_file;
    int listing;
    int index;
    reg [8*1024-1:0] name;
    int longest;

    if (!$value$plusargs("chains=%s", chain_file)) begin
      $display("FAIL no chain listing given (+chains=FILE)");
      $fatal(1);
    end
    listing = $fopen(chain_file, "r");
    if (listing == 0) begin
      $display("FAIL cannot open %s", chain_file);
      $fatal(1);
    end
    while ($fscanf(listing, "%d %s\n", index, name) == 2) begin
      if (index < 0 || index >= CHAINS) begin
        $display("FAIL chain index %0d in %s is outside 0 to %0d", index, chain_file, CHAINS - 1);
        $fatal(1);
      end
      length[index]++;
    end
    $fclose(listing);

    longest = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      if (length[chain] == 0) begin
        $display("FAIL chain %0d has no flip-flops in %s", chain, chain_file);
        $fatal(1);
      end
      if (length[chain] > longest) begin
        longest = length[chain];
      end
    end
    shifts = 2 * longest + MARGIN;
    if (shifts > MAX_SHIFTS) begin
      $display("FAIL the longest chain (%0d) needs more than %0d shifts", longest, MAX_SHIFTS);
      $fatal(1);
    end
    $display("scan-shift: %0d chains read from %s, longest %0d, %0d shifts", CHAINS, chain_file, longest, shifts);
  endtask

  // Find the shift count after which a chain returns its pattern, or -1
  function automatic int arrival_delay(int chain);
    bit match;

    for (int delay = 1; delay < shifts - MARGIN; delay++) begin
      match = 1'b1;
      for (int shift = delay; shift < shifts && match; shift++) begin
        if (observed[chain][shift] !== logic'(pattern[chain][shift - delay])) begin
          match = 1'b0;
        end
      end
      if (match) begin
        return delay;
      end
    end
    return -1;
  endfunction

  initial begin
    int seed;
    int passed;
    int wrong;
    int unknown;
    int first_bad;
    int delay;

    read_chains();

    // Draw one pattern per chain
    seed = 32'h3a5c_0917;
    for (int chain = 0; chain < CHAINS; chain++) begin
      for (int shift = 0; shift < shifts; shift++) begin
        pattern[chain][shift] = $random(seed) & 1;
      end
    end

    // Shift all chains at once, sampling the outputs ahead of each rising edge
    for (int shift = 0; shift < shifts; shift++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        scan_in[chain] = pattern[chain][shift];
      end
      #(PERIOD / 4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        observed[chain][shift] = scan_out[chain];
      end
      #(PERIOD / 4);
      clk = 1'b1;
      pclk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
      pclk = 1'b0;
      if ((shift + 1) % 500 == 0) begin
        $display("scan-shift: %0d of %0d shifts", shift + 1, shifts);
      end
    end

    // Compare each output with its input delayed by the chain length
    passed = 0;
    for (int chain = 0; chain < CHAINS; chain++) begin
      wrong = 0;
      unknown = 0;
      first_bad = -1;
      for (int shift = length[chain]; shift < shifts; shift++) begin
        if (observed[chain][shift] !== logic'(pattern[chain][shift - length[chain]])) begin
          if ($isunknown(observed[chain][shift])) begin
            unknown++;
          end else begin
            wrong++;
          end
          if (first_bad < 0) begin
            first_bad = shift;
          end
        end
      end

      if (first_bad < 0) begin
        passed++;
        $display("chain %0d: %0d flip-flops, %0d bits flushed, pass", chain, length[chain], shifts - length[chain]);
      end else begin
        $display("FAIL chain %0d: %0d flip-flops, %0d of %0d bits wrong and %0d unknown, first at shift %0d",
                 chain, length[chain], wrong, shifts - length[chain], unknown, first_bad);
        delay = arrival_delay(chain);
        if (delay < 0) begin
          $display("FAIL chain %0d: no shift count returns the pattern", chain);
        end else begin
          $display("FAIL chain %0d length: %0d flip-flops listed, the pattern returns after %0d shifts",
                   chain, length[chain], delay);
        end
      end
    end

    $display("scan-shift: %0d of %0d chains flushed", passed, CHAINS);
    if (passed != CHAINS) begin
      $fatal(1, "scan-shift failed");
    end
    $finish;
  end

endmodule
