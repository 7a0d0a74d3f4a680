// Serial offset divider
module hfu_divider (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        start,
  input  logic        cancel,
  output logic [4:0]  read_index,
  input  logic [35:0] read_sum,
  input  logic [18:0] read_count,
  output logic        result_valid,
  output logic [4:0]  result_index,
  output logic        result_keep,
  output logic [15:0] result_value,
  output logic        done
);

  logic        divider_clk;
  logic        busy_q;
  logic        fetch_open_q;
  logic [4:0]  fetch_index_q;
  logic        settle_q;
  logic        fetch_valid_q;
  logic [4:0]  fetch_row_q;
  logic [35:0] fetch_sum_q;
  logic [18:0] fetch_count_q;
  logic        iterate_active_q;
  logic [4:0]  step_q;
  logic [4:0]  iterate_row_q;
  logic        negative_q;
  logic        keep_q;
  logic [18:0] divisor_q;
  logic [18:0] remainder_q;
  logic [17:0] work_q;
  logic        result_valid_q;
  logic [4:0]  result_row_q;
  logic        result_keep_q;
  logic [15:0] result_value_q;
  logic        quotient_ready;
  logic        load;
  logic        fetch;
  logic        fetch_low_zero_q;
  logic [16:0] magnitude_low;
  logic [18:0] magnitude_high;
  logic [19:0] partial;
  logic [19:0] difference;
  logic [17:0] rounded;
  logic [15:0] saturated;

  // Clock the divider only while it works
  hfu_clock_gate u_gate (
    .clk        (clk),
    .enable     (busy_q || start || reset),
    .test_enable(scan_en),
    .gclk       (divider_clk)
  );

  // Schedule fetch, load and finish
  assign quotient_ready = iterate_active_q && (step_q == 5'd18);
  assign load = fetch_valid_q && (!iterate_active_q || quotient_ready);
  assign fetch = fetch_open_q && !settle_q && (!fetch_valid_q || load);

  always_ff @(posedge divider_clk) begin
    if (reset || cancel) begin
      busy_q <= 1'b0;
      fetch_open_q <= 1'b0;
      fetch_valid_q <= 1'b0;
      iterate_active_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else if (start) begin
      busy_q <= 1'b1;
      fetch_open_q <= 1'b1;
      fetch_valid_q <= 1'b0;
      iterate_active_q <= 1'b0;
      result_valid_q <= 1'b0;
    end else begin
      if (result_valid_q && (result_row_q == 5'd31)) begin
        busy_q <= 1'b0;
      end
      if (fetch && (fetch_index_q == 5'd31)) begin
        fetch_open_q <= 1'b0;
      end
      if (fetch) begin
        fetch_valid_q <= 1'b1;
      end else if (load) begin
        fetch_valid_q <= 1'b0;
      end
      if (load) begin
        iterate_active_q <= 1'b1;
      end else if (quotient_ready) begin
        iterate_active_q <= 1'b0;
      end
      result_valid_q <= quotient_ready;
    end
  end

  // Fetch one row of the accumulator
  always_ff @(posedge divider_clk) begin
    if (start) begin
      fetch_index_q <= 5'd0;
    end else if (fetch) begin
      fetch_index_q <= fetch_index_q + 5'd1;
    end
  end

  assign read_index = fetch_index_q;

  // Wait a cycle after each change of the index
  // The accumulator registers the index before its row multiplexers, so a row can be taken from the second cycle on.
  always_ff @(posedge divider_clk) begin
    settle_q <= start || fetch;
  end

  always_ff @(posedge divider_clk) begin
    if (fetch) begin
      fetch_row_q <= fetch_index_q;
      fetch_sum_q <= read_sum;
      fetch_count_q <= read_count;
      fetch_low_zero_q <= read_sum[16:0] == 17'd0;
    end
  end

  // Take the magnitude of the sum
  // The negation is done in two halves, with the carry between them found at the fetch, to halve the carry chain.
  assign magnitude_low = fetch_sum_q[35] ? ~fetch_sum_q[16:0] + 17'd1 : fetch_sum_q[16:0];
  assign magnitude_high = fetch_sum_q[35] ? ~fetch_sum_q[35:17] + 19'(fetch_low_zero_q) : fetch_sum_q[35:17];

  // Divide twice the magnitude, one quotient bit per step
  // Every residual is below 2^16 in magnitude, so the quotient of 2|sum|/count fits 18 bits and the remainder stays below count.
  // The trial difference then lies within 20 bits, and its top bit is the borrow.
  assign partial = {remainder_q, work_q[17]};
  assign difference = partial - {1'b0, divisor_q};

  always_ff @(posedge divider_clk) begin
    if (load) begin
      step_q <= 5'd0;
      iterate_row_q <= fetch_row_q;
      negative_q <= fetch_sum_q[35];
      keep_q <= fetch_count_q == 19'd0;
      divisor_q <= fetch_count_q;
      remainder_q <= magnitude_high;
      work_q <= {magnitude_low, 1'b0};
    end else if (iterate_active_q && !quotient_ready) begin
      step_q <= step_q + 5'd1;
      if (difference[19]) begin
        remainder_q <= partial[18:0];
        work_q <= {work_q[16:0], 1'b0};
      end else begin
        remainder_q <= difference[18:0];
        work_q <= {work_q[16:0], 1'b1};
      end
    end
  end

  // Round half away from zero and saturate
  assign rounded = (work_q + 18'd1) >> 1;

  always_comb begin
    if (negative_q) begin
      saturated = (rounded > 18'd32768) ? 16'h8000 : 16'(18'd0 - rounded);
    end else begin
      saturated = (rounded > 18'd32767) ? 16'h7FFF : rounded[15:0];
    end
  end

  always_ff @(posedge divider_clk) begin
    if (quotient_ready) begin
      result_row_q <= iterate_row_q;
      result_keep_q <= keep_q;
      result_value_q <= saturated;
    end
  end

  assign result_valid = result_valid_q;
  assign result_index = result_row_q;
  assign result_keep = result_keep_q;
  assign result_value = result_value_q;
  assign done = result_valid_q && (result_row_q == 5'd31);

endmodule
