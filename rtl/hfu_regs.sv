// Register file and core side of the APB crossing
module hfu_regs (
  input  logic        clk,
  input  logic        reset,
  input  logic        scan_en,
  input  logic        bus_req,
  input  logic [11:0] bus_addr,
  input  logic        bus_write,
  input  logic [31:0] bus_wdata,
  output logic        bus_ack,
  output logic [31:0] bus_rdata,
  output logic        bus_error,
  output logic        cal_req,
  output logic        cal_write,
  output logic        cal_proj,
  output logic [9:0]  cal_column,
  output logic [31:0] cal_wdata,
  input  logic        cal_done,
  input  logic [31:0] cal_rdata,
  output logic [15:0] threshold,
  output logic [15:0] tolerance,
  output logic        accum_en,
  output logic        offset_en,
  output logic        offset_clear,
  output logic [4:0]  offset_index,
  input  logic [15:0] offset_value,
  input  logic        ev_unaligned,
  input  logic        ev_frame_long,
  input  logic        ev_offset_late,
  input  logic        ev_marker,
  input  logic        ev_frame_closed
);

  typedef enum logic [2:0] {
    IDLE,
    LOOKUP,
    ACCESS,
    CALIBRATION,
    RESPOND
  } state_t;

  logic        req_sync;
  logic        req_low_seen_q;
  state_t      state_q;
  logic        abandon_q;
  logic        dropped;
  logic        take;
  logic        copy_clk;
  logic [10:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        sel_cal_q;
  logic        sel_ctrl_q;
  logic        sel_threshold_q;
  logic        sel_tolerance_q;
  logic        sel_status_q;
  logic        sel_frames_q;
  logic        sel_offset_q;
  logic        read_only_q;
  logic        mapped;
  logic        register_write;
  logic        config_write;
  logic        config_clk;
  logic        offset_en_q;
  logic        accum_en_q;
  logic        offset_clear_q;
  logic [15:0] threshold_q;
  logic [15:0] tolerance_q;
  logic [3:0]  status_q;
  logic [3:0]  status_set;
  logic [3:0]  status_clear;
  logic [15:0] frames_q;
  logic        cal_req_q;
  logic        respond;
  logic        response_clk;
  logic [15:0] offset_value_q;
  logic [31:0] read_value;
  logic        access_error;
  logic [31:0] rdata_q;
  logic        error_q;
  logic        ack_q;

  // Synchronize the request
  hfu_sync u_req_sync (
    .clk(clk),
    .d  (bus_req),
    .q  (req_sync)
  );

  // Ignore a request raised before the core left reset
  always_ff @(posedge clk) begin
    if (reset) begin
      req_low_seen_q <= 1'b0;
    end else if (!req_sync) begin
      req_low_seen_q <= 1'b1;
    end
  end

  assign take = (state_q == IDLE) && req_sync && req_low_seen_q;

  // Copy the held request on first sight
  hfu_clock_gate u_copy_gate (
    .clk        (clk),
    .enable     (take),
    .test_enable(scan_en),
    .gclk       (copy_clk)
  );

  always_ff @(posedge copy_clk) begin
    addr_q <= bus_addr[10:0];
    write_q <= bus_write;
    wdata_q <= bus_wdata;
    sel_cal_q <= !bus_addr[11];
    sel_ctrl_q <= bus_addr == 12'h800;
    sel_threshold_q <= bus_addr == 12'h801;
    sel_tolerance_q <= bus_addr == 12'h802;
    sel_status_q <= bus_addr == 12'h803;
    sel_frames_q <= bus_addr == 12'h804;
    sel_offset_q <= bus_addr[11:5] == 7'b1000010;
    read_only_q <= (bus_addr == 12'h804) || (bus_addr[11:5] == 7'b1000010);
  end

  // Abandon the answer when the request falls early
  // Only an APB reset drops the request before the acknowledge. The access still completes, but no acknowledge is raised,
  // so that a new request after that reset never takes this answer.
  always_ff @(posedge clk) begin
    if (reset || (state_q == IDLE)) begin
      abandon_q <= 1'b0;
    end else if (!req_sync) begin
      abandon_q <= 1'b1;
    end
  end

  assign dropped = abandon_q || !req_sync;

  // Sequence the access
  always_ff @(posedge clk) begin
    if (reset) begin
      state_q <= IDLE;
    end else begin
      case (state_q)
        IDLE: begin
          if (take) begin
            state_q <= LOOKUP;
          end
        end
        LOOKUP: begin
          state_q <= ACCESS;
        end
        ACCESS: begin
          if (sel_cal_q) begin
            state_q <= CALIBRATION;
          end else if (dropped) begin
            state_q <= IDLE;
          end else begin
            state_q <= RESPOND;
          end
        end
        CALIBRATION: begin
          if (cal_done && dropped) begin
            state_q <= IDLE;
          end else if (cal_done) begin
            state_q <= RESPOND;
          end
        end
        default: begin
          if (!req_sync) begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // Request the calibration port
  always_ff @(posedge clk) begin
    if (reset) begin
      cal_req_q <= 1'b0;
    end else if (state_q == ACCESS) begin
      cal_req_q <= sel_cal_q;
    end else if (cal_done) begin
      cal_req_q <= 1'b0;
    end
  end

  // Decode the register write
  assign mapped = sel_cal_q || sel_ctrl_q || sel_threshold_q || sel_tolerance_q || sel_status_q || sel_frames_q || sel_offset_q;
  assign register_write = (state_q == ACCESS) && write_q;
  assign config_write = register_write && (sel_ctrl_q || sel_threshold_q || sel_tolerance_q);

  // Write the configuration
  hfu_clock_gate u_config_gate (
    .clk        (clk),
    .enable     (config_write || reset),
    .test_enable(scan_en),
    .gclk       (config_clk)
  );

  always_ff @(posedge config_clk) begin
    if (reset) begin
      offset_en_q <= 1'b1;
      accum_en_q <= 1'b1;
      threshold_q <= 16'h0000;
      tolerance_q <= 16'h0040;
    end else begin
      if (sel_ctrl_q) begin
        offset_en_q <= wdata_q[0];
        accum_en_q <= wdata_q[1];
      end
      if (sel_threshold_q) begin
        threshold_q <= wdata_q[15:0];
      end
      if (sel_tolerance_q) begin
        tolerance_q <= wdata_q[15:0];
      end
    end
  end

  // Pulse the offset clear
  always_ff @(posedge clk) begin
    if (reset) begin
      offset_clear_q <= 1'b0;
    end else begin
      offset_clear_q <= register_write && sel_ctrl_q && wdata_q[2];
    end
  end

  // Collect the status events
  // An event in the cycle of a clearing write sets its bit, so that no event is lost.
  assign status_set = {ev_marker, ev_offset_late, ev_frame_long, ev_unaligned};
  assign status_clear = (register_write && sel_status_q) ? wdata_q[3:0] : 4'd0;

  always_ff @(posedge clk) begin
    if (reset) begin
      status_q <= 4'd0;
    end else begin
      status_q <= (status_q & ~status_clear) | status_set;
    end
  end

  // Count the closed frames
  always_ff @(posedge clk) begin
    if (reset) begin
      frames_q <= 16'd0;
    end else if (ev_frame_closed) begin
      frames_q <= frames_q + 16'd1;
    end
  end

  // Select the read value
  // The offset sets stand at the centre of the strip, far from the register file, so their read word is
  // registered in the lookup cycle before it joins the other registers.
  assign offset_index = addr_q[4:0];

  always_ff @(posedge clk) begin
    offset_value_q <= offset_value;
  end

  always_comb begin
    read_value = 32'd0;
    if (sel_ctrl_q) begin
      read_value = {30'd0, accum_en_q, offset_en_q};
    end
    if (sel_threshold_q) begin
      read_value = {16'd0, threshold_q};
    end
    if (sel_tolerance_q) begin
      read_value = {16'd0, tolerance_q};
    end
    if (sel_status_q) begin
      read_value = {28'd0, status_q};
    end
    if (sel_frames_q) begin
      read_value = {16'd0, frames_q};
    end
    if (sel_offset_q) begin
      read_value = {{16{offset_value_q[15]}}, offset_value_q};
    end
  end

  assign access_error = !mapped || (write_q && read_only_q);

  // Hold the response while the acknowledge is high
  assign respond = ((state_q == ACCESS) && !sel_cal_q) || ((state_q == CALIBRATION) && cal_done);

  hfu_clock_gate u_response_gate (
    .clk        (clk),
    .enable     (respond),
    .test_enable(scan_en),
    .gclk       (response_clk)
  );

  always_ff @(posedge response_clk) begin
    if (state_q == CALIBRATION) begin
      rdata_q <= write_q ? 32'd0 : cal_rdata;
      error_q <= 1'b0;
    end else begin
      rdata_q <= (write_q || access_error) ? 32'd0 : read_value;
      error_q <= access_error;
    end
  end

  // Raise the acknowledge
  always_ff @(posedge clk) begin
    if (reset) begin
      ack_q <= 1'b0;
    end else if (respond && !dropped) begin
      ack_q <= 1'b1;
    end else if (!req_sync) begin
      ack_q <= 1'b0;
    end
  end

  assign bus_ack = ack_q;
  assign bus_rdata = rdata_q;
  assign bus_error = error_q;
  assign cal_req = cal_req_q;
  assign cal_write = write_q;
  assign cal_proj = addr_q[10];
  assign cal_column = addr_q[9:0];
  assign cal_wdata = wdata_q;
  assign threshold = threshold_q;
  assign tolerance = tolerance_q;
  assign accum_en = accum_en_q;
  assign offset_en = offset_en_q;
  assign offset_clear = offset_clear_q;

endmodule
