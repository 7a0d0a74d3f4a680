// APB front end
module hfu_apb (
  input  logic        pclk,
  input  logic        reset,
  input  logic        core_reset,
  input  logic [13:0] apb_addr,
  input  logic        apb_sel,
  input  logic        apb_enable,
  input  logic        apb_write,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic        apb_ready,
  output logic        apb_slverr,
  output logic        bus_req,
  output logic [11:0] bus_addr,
  output logic        bus_write,
  output logic [31:0] bus_wdata,
  input  logic        bus_ack,
  input  logic [31:0] bus_rdata,
  input  logic        bus_error
);

  logic        ack_sync;
  logic        req_q;
  logic [11:0] addr_q;
  logic        write_q;
  logic [31:0] wdata_q;
  logic        ready_q;
  logic        slverr_q;
  logic [31:0] rdata_q;
  logic        access;
  logic        start;
  logic        refuse;
  logic        answer;
  logic        finish;

  // Synchronize the acknowledge
  hfu_sync u_ack_sync (
    .clk(pclk),
    .d  (bus_ack),
    .q  (ack_sync)
  );

  // Classify the cycle
  assign access = apb_sel && !ready_q && !req_q;
  assign refuse = core_reset && (req_q || (access && apb_enable));
  assign start = access && !core_reset && !ack_sync;
  assign answer = req_q && ack_sync && !core_reset;
  assign finish = refuse || answer;

  // Hold the request fields
  always_ff @(posedge pclk) begin
    if (start) begin
      addr_q <= apb_addr[13:2];
      write_q <= apb_write;
      wdata_q <= apb_wdata;
    end
  end

  // Raise and drop the request
  always_ff @(posedge pclk) begin
    if (reset) begin
      req_q <= 1'b0;
    end else if (start) begin
      req_q <= 1'b1;
    end else if (finish) begin
      req_q <= 1'b0;
    end
  end

  // Complete the access
  always_ff @(posedge pclk) begin
    if (reset) begin
      ready_q <= 1'b0;
      slverr_q <= 1'b0;
      rdata_q <= 32'd0;
    end else begin
      ready_q <= finish;
      slverr_q <= refuse || (answer && bus_error);
      rdata_q <= (answer && !write_q) ? bus_rdata : 32'd0;
    end
  end

  assign bus_req = req_q;
  assign bus_addr = addr_q;
  assign bus_write = write_q;
  assign bus_wdata = wdata_q;
  assign apb_ready = ready_q;
  assign apb_slverr = slverr_q;
  assign apb_rdata = rdata_q;

endmodule
