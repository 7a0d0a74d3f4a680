// HFU top-level testbench
module hfu_tb;
  import hfu_model_pkg::*;

  localparam real PCLK_PERIOD = 20.0;
  localparam real RESET_MIN = 80.0;
  localparam int APB_WATCHDOG = 64;

  // Run settings
  string test;
  bit trace;
  bit full_frame;
  bit started;
  int seed;
  real period_ns;
  real limit_us;

  logic clk;
  logic pclk;
  logic rst_n;
  logic presetn;

  // North link
  logic in_valid;
  logic in_ready;
  logic in_sol;
  logic in_sof;
  logic in_eof;
  logic [8*LANES-1:0] in_p0_coarse;
  logic [8*LANES-1:0] in_p0_mid;
  logic [12*LANES-1:0] in_p0_fine;
  logic [8*LANES-1:0] in_p0_mod;
  logic [LANES-1:0] in_p0_sat;
  logic [8*LANES-1:0] in_p1_coarse;
  logic [8*LANES-1:0] in_p1_mid;
  logic [12*LANES-1:0] in_p1_fine;
  logic [8*LANES-1:0] in_p1_mod;
  logic [LANES-1:0] in_p1_sat;
  logic [16*LANES-1:0] in_laser_height;
  logic [LANES-1:0] in_laser_valid;

  // South link
  logic out_valid;
  logic out_sol;
  logic out_sof;
  logic out_eof;
  logic [16*LANES-1:0] out_height;
  logic [2*LANES-1:0] out_used;
  logic [LANES-1:0] out_conflict;

  // APB and scan
  logic [13:0] apb_addr;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
  logic [8:0] scan_out;

`ifdef HFU_LANES
  hfu #(.LANES(LANES)) dut (
`else
  hfu dut (
`endif
    .clk            (clk),
    .rst_n          (rst_n),
    .in_valid       (in_valid),
    .in_ready       (in_ready),
    .in_sol         (in_sol),
    .in_sof         (in_sof),
    .in_eof         (in_eof),
    .in_p0_coarse   (in_p0_coarse),
    .in_p0_mid      (in_p0_mid),
    .in_p0_fine     (in_p0_fine),
    .in_p0_mod      (in_p0_mod),
    .in_p0_sat      (in_p0_sat),
    .in_p1_coarse   (in_p1_coarse),
    .in_p1_mid      (in_p1_mid),
    .in_p1_fine     (in_p1_fine),
    .in_p1_mod      (in_p1_mod),
    .in_p1_sat      (in_p1_sat),
    .in_laser_height(in_laser_height),
    .in_laser_valid (in_laser_valid),
    .out_valid      (out_valid),
    .out_sol        (out_sol),
    .out_sof        (out_sof),
    .out_eof        (out_eof),
    .out_height     (out_height),
    .out_used       (out_used),
    .out_conflict   (out_conflict),
    .pclk           (pclk),
    .presetn        (presetn),
    .apb_addr       (apb_addr),
    .apb_sel        (apb_sel),
    .apb_enable     (apb_enable),
    .apb_write      (apb_write),
    .apb_wdata      (apb_wdata),
    .apb_rdata      (apb_rdata),
    .apb_ready      (apb_ready),
    .apb_slverr     (apb_slverr),
    .scan_en        (scan_en),
    .scan_mode      (scan_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  // Reporting

  function automatic void note(string text);
    $display("[%9.3f us] %s: %s", $realtime / 1000.0, test, text);
  endfunction

  function automatic void fail(string text);
    $display("[%9.3f us] %s: BENCH FAIL %s", $realtime / 1000.0, test, text);
    $display("BENCH FAIL %s", text);
    $finish;
  endfunction

  // Keep helpers called from many places out of line, since Verilator would
  // otherwise copy them into every caller and the build would take minutes.
  function automatic int rand_range(int low, int high);
    /*verilator no_inline_task*/
    return low + int'($urandom % (high - low + 1));
  endfunction

  function automatic real rand_ns(real low, real high);
    /*verilator no_inline_task*/
    return low + (high - low) * real'($urandom % 100000) / 100000.0;
  endfunction

  function automatic int clip16(int value);
    /*verilator no_inline_task*/
    return sat16(longint'(value));
  endfunction

  // Model candidates

  hfu_model cands [$];
  bit model_on;
  bit apb_checking;
  longint clk_edges;
  longint pclk_edges;
  real last_clk_rise;
  real last_pclk_fall;
  int aimed_ticket;
  longint aimed_edge;

  function automatic void merge(ref hfu_model list [$]);
    if (list.size() < 2) return;
    for (int i = 0; i < list.size(); i++) begin
      for (int j = list.size() - 1; j > i; j--) begin
        if (list[i].same(list[j])) list.delete(j);
      end
    end
    if (list.size() > 48) fail($sformatf("model has %0d open outcomes", list.size()));
  endfunction

  // Clocks

  bit core_fell_clk;
  bit core_rose_clk;
  int core_low_edges;
  int core_high_edges;
  int core_last_low;
  int apb_low_edges;
  int apb_high_edges;
  int apb_last_low;

  real core_fall_time;
  longint core_fall_edge;
  int apb_fall_edges;
  bit apb_cut;

  // Count pclk edges from each reset edge
  always @(negedge rst_n) begin
    core_fell_clk = 1;
    core_low_edges = 0;
    core_fall_time = $realtime;
    core_fall_edge = pclk_edges;
  end

  always @(posedge rst_n) begin
    core_rose_clk = 1;
    core_last_low = core_low_edges;
    core_high_edges = 0;
  end

  // An access held across an APB reset may reach the core twice
  always @(negedge presetn) begin
    apb_low_edges = 0;
    apb_fall_edges = 0;
    if (master == M_SETUP || master == M_ACCESS) apb_cut = 1;
    if (model_on && (master == M_SETUP || master == M_ACCESS)) foreach (cands[i]) cands[i].apb_restart(current.ticket);
  end

  always @(posedge presetn) begin
    apb_last_low = apb_low_edges;
    apb_high_edges = 0;
  end

  initial begin
    clk = 0;
    wait (started);
    #(period_ns / 2.0);
    forever begin
      clk_tick();
      clk = 1;
      #(period_ns / 2.0);
      clk = 0;
      clk_drive();
      #(period_ns / 2.0);
    end
  end

  initial begin
    pclk = 0;
    wait (started);
    #(11.3);
    forever begin
      pclk_tick();
      pclk = 1;
      #(PCLK_PERIOD / 2.0);
      pclk = 0;
      pclk_drive();
      #(PCLK_PERIOD / 2.0);
    end
  end

  // North driver

  typedef struct {
    beat_t beat;
    int gap;
  } item_t;

  item_t item;
  bit have_item;
  int gap_left;
  bit presenting;
  beat_t driven;
  bit last_accept;
  bit traffic_pause;
  bit gap_skip;
  longint accepted_beats;
  longint low_ready_edges;
  int ready_low_run;
  int first_edge_beats;
  longint last_sof_edge;
  int sof_seen;
  longint last_eof_edge;
  longint sof_blank [2];

  function automatic beat_t junk_beat();
    /*verilator no_inline_task*/
    beat_t value;
    for (int i = 0; i < $bits(beat_t); i += 32) value = {value, $urandom};
    return value;
  endfunction

  function automatic void drive_beat(beat_t value, bit valid);
    in_valid = valid;
    in_sol = value.sol;
    in_sof = value.sof;
    in_eof = value.eof;
    in_p0_coarse = value.coarse[0];
    in_p0_mid = value.mid[0];
    in_p0_fine = value.fine[0];
    in_p0_mod = value.modulation[0];
    in_p0_sat = value.sat[0];
    in_p1_coarse = value.coarse[1];
    in_p1_mid = value.mid[1];
    in_p1_fine = value.fine[1];
    in_p1_mod = value.modulation[1];
    in_p1_sat = value.sat[1];
    in_laser_height = value.laser;
    in_laser_valid = value.laser_valid;
  endfunction

  function automatic void clk_drive();
    if (presenting && last_accept) begin
      presenting = 0;
      accepted_beats++;
    end
    if (!presenting && !traffic_pause) begin
      if (!have_item && gen.beat_q.size() > 0) begin
        item = gen.beat_q.pop_front();
        have_item = 1;
        gap_left = item.gap;
      end
      if (have_item) begin
        if (gap_left == 0 || gap_skip) begin
          presenting = 1;
          have_item = 0;
          driven = item.beat;
        end else begin
          gap_left--;
        end
      end
    end
    if (presenting) drive_beat(driven, 1);
    else drive_beat(junk_beat(), 0);
  endfunction

  // South statistics

  bit line_open;
  longint line_first;
  longint line_last;
  longint line_beats;
  longint pixels_total;
  longint cycles_total;
  int latency_seen;
  longint out_beats;
  longint used_pixels;
  longint fused_pixels;
  longint conflict_pixels;
  longint clipped_pixels;

  function automatic void close_line();
    if (line_open) begin
      pixels_total += line_beats * LANES;
      cycles_total += line_last - line_first + 1;
    end
    line_open = 0;
  endfunction

  function automatic void count_output(south_t seen, longint accept_edge);
    int latency = int'(clk_edges - accept_edge);
    out_beats++;
    for (int l = 0; l < LANES; l++) begin
      if (seen.used[l] != 0) used_pixels++;
      if (seen.used[l] == 2'b11) fused_pixels++;
      if (seen.conflict[l]) conflict_pixels++;
      if (seen.height[l] == 16'h7FFF || seen.height[l] == 16'h8000) clipped_pixels++;
    end
    if (latency_seen < 0) latency_seen = latency;
    if (latency != latency_seen) fail($sformatf("latency %0d after %0d", latency, latency_seen));
    if (seen.sol) begin
      close_line();
      line_open = 1;
      line_first = clk_edges;
      line_beats = 0;
    end
    if (line_open) begin
      line_last = clk_edges;
      line_beats++;
    end
    if (seen.eof) close_line();
  endfunction

  // Offsets seen on the south pins

  bit watch_armed;
  bit watching;
  string watch_name;
  int watch_offset [REGIONS];
  int watch_column;
  int watch_checked;

  // Compare each used pixel of the armed frame with its region's offset, since every height before the offset is 0
  function automatic void watch_south(south_t seen);
    if (!seen.valid) return;
    if (seen.sof && watch_armed) begin
      watching = 1;
      watch_checked = 0;
    end
    if (seen.sol) watch_column = 0;
    if (watching) begin
      for (int l = 0; l < LANES; l++) begin
        int region = ((watch_column + l) / 64) % REGIONS;
        if (seen.used[l] == 0) continue;
        if (int'(signed'(seen.height[l])) != watch_offset[region]) begin
          fail($sformatf("%s: column %0d left with height %0d, expected the region %0d offset %0d",
                         watch_name, watch_column + l, signed'(seen.height[l]), region, watch_offset[region]));
          return;
        end
        watch_checked++;
      end
    end
    watch_column += LANES;
    if (seen.eof && watching) begin
      watching = 0;
      watch_armed = 0;
    end
  endfunction

  function automatic void watch_frame(string name, int offset_first, int offset_rest);
    watch_name = name;
    foreach (watch_offset[g]) watch_offset[g] = (g == 0) ? offset_first : offset_rest;
    watch_armed = 1;
  endfunction

  function automatic void expect_watched(int least);
    if (watch_armed || watching) fail($sformatf("%s: the frame did not leave", watch_name));
    if (watch_checked < least) fail($sformatf("%s: %0d pixels used, expected at least %0d", watch_name, watch_checked, least));
  endfunction

  // Check the pins before each core clock edge, then step every candidate

  function automatic void advance(hfu_model start, bit fell, bit rose, bit accept, beat_t beat, ref hfu_model next [$]);
    hfu_model group [$];
    group.push_back(start);
    for (int i = 0; i < group.size(); i++) begin
      int kind = group[i].fork_needed(fell, rose);
      while (kind != 0) begin
        hfu_model other = group[i].clone();
        group[i].choose(kind, 0);
        other.choose(kind, 1);
        group.push_back(other);
        kind = group[i].fork_needed(fell, rose);
      end
    end
    foreach (group[i]) begin
      hfu_model extra [$];
      group[i].step(clk_edges, fell, rose, accept, beat, extra);
      next.push_back(group[i]);
      foreach (extra[e]) next.push_back(extra[e]);
    end
  endfunction

  function automatic void clk_tick();
    south_t seen;
    bit ready_seen;
    bit accept;
    bit fell;
    bit rose;
    hfu_model next [$];
    string first_reason;
    bit counted;

    clk_edges++;
    last_clk_rise = $realtime;
    ready_seen = in_ready;
    seen.valid = out_valid;
    seen.sol = out_sol;
    seen.sof = out_sof;
    seen.eof = out_eof;
    seen.height = out_height;
    seen.used = out_used;
    seen.conflict = out_conflict;
    watch_south(seen);
    fell = core_fell_clk;
    rose = core_rose_clk;
    core_fell_clk = 0;
    core_rose_clk = 0;
    accept = in_valid && ready_seen;

    // Watch in_ready even when the model is off
    if (trace && !ready_seen && rst_n) note($sformatf("edge %0d: in_ready low", clk_edges));
    if (!ready_seen && rst_n) low_ready_edges++;
    else low_ready_edges = 0;
    if (low_ready_edges > 16) fail("in_ready stuck low with rst_n high");

    // Count beats taken at the first edge after a core reset
    if (ready_seen && ready_low_run >= 3 && rst_n && in_valid) begin
      first_edge_beats++;
      gap_skip = 0;
      if (trace) note($sformatf("edge %0d: beat taken at the first edge after a core reset", clk_edges));
    end
    if (!ready_seen) ready_low_run++;
    else ready_low_run = 0;
    if (accept && driven.sof) begin
      last_sof_edge = clk_edges;
      sof_seen++;
      sof_blank = '{sof_blank[1], clk_edges - last_eof_edge};
    end
    if (accept && driven.eof) last_eof_edge = clk_edges;

    if (model_on) begin
      first_reason = "";
      counted = 0;
      foreach (cands[i]) begin
        hfu_model candidate = cands[i];
        hfu_model options [$];
        if (!candidate.check_south(seen, clk_edges)) begin
          if (first_reason == "") first_reason = candidate.reason;
          continue;
        end
        if (candidate.known && seen.valid && !counted) begin
          count_output(seen, candidate.out_accept_edge);
          counted = 1;
        end
        if (candidate.known && ready_seen != candidate.ready_q) begin
          if (!ready_seen) candidate.stall_options(clk_edges, options);
          else candidate.reason = $sformatf("edge %0d: in_ready high while the core is in reset", clk_edges);
          if (options.size() == 0) begin
            if (first_reason == "") first_reason = candidate.reason;
            continue;
          end
        end else begin
          options.push_back(candidate);
        end
        foreach (options[j]) advance(options[j], fell, rose, accept, driven, next);
      end
      if (next.size() == 0) fail(first_reason);
      merge(next);
      cands = next;
    end
    last_accept = accept;
  endfunction

  // APB master

  typedef enum int {M_IDLE, M_SETUP, M_ACCESS, M_DONE} master_e;

  typedef struct {
    logic [13:0] addr;
    bit write;
    logic [31:0] wdata;
    bit hold;
    bit drop;
    int ticket;
  } request_t;

  typedef struct {
    logic [31:0] rdata;
    bit slverr;
    bit aborted;
    real duration;
  } result_t;

  request_t request_q [$];
  request_t current;
  result_t results [int];
  int issued;
  int completed;
  master_e master;
  int access_wait;
  real access_start;
  bit zone_flag;
  bit zone_maybe;
  bit zone_normal;
  bit apb_pause;
  event setup_driven;

  // Wait-state bookkeeping
  longint setup_edge;
  longint last_done_edge;
  int setup_zone;
  int first_access_zone;
  int setup_gap;
  real setup_t1;
  bit setup_quiet;
  bit prev_answered;
  bit apb_live;
  int waits_checked;
  int refusals_checked;
  int timed_writes;

  // Core reset flag as the front end sees it (0 clear, 1 either, 2 set)
  function automatic int core_flag_zone();
    if (scan_mode) begin
      if (!rst_n) return (core_low_edges >= 2) ? 2 : 1;
      return (core_high_edges <= 1) ? 1 : 0;
    end
    if (!rst_n) return (core_low_edges >= 4) ? 2 : 1;
    if (core_high_edges <= 3 && core_last_low >= 3) return 2;
    if (core_high_edges <= 6) return 1;
    return 0;
  endfunction

  function automatic bit apb_held_in_reset();
    if (scan_mode) return !presetn && apb_low_edges >= 2;
    if (!presetn) return apb_low_edges >= 5;
    return apb_high_edges <= 4 && apb_last_low >= 4;
  endfunction

  function automatic void pclk_tick();
    bit ready;
    bit slverr;
    logic [31:0] rdata;

    pclk_edges++;
    ready = apb_ready;
    slverr = apb_slverr;
    rdata = apb_rdata;

    if (!rst_n) core_low_edges++;
    else core_high_edges++;
    if (!presetn) apb_low_edges++;
    else apb_high_edges++;
    if (apb_fall_edges < 1000) apb_fall_edges++;

    if (master == M_SETUP || master == M_ACCESS) begin
      int zone = core_flag_zone();
      if (zone == 2) zone_flag = 1;
      if (zone == 1) zone_maybe = 1;
      if (zone == 0) zone_normal = 1;
      if (!apb_held_in_reset() && presetn) access_wait++;
      if (master == M_SETUP) setup_access(zone);
      else if (pclk_edges == setup_edge + 1) first_access_zone = zone;
    end

    if (apb_checking) begin
      if (!ready && slverr) fail("apb_slverr high without apb_ready");
      if (!ready && rdata != 0) fail($sformatf("apb_rdata 0x%08h without apb_ready", rdata));
      if (ready && !(apb_sel && apb_enable)) fail("apb_ready outside an access phase");
      if (ready && apb_held_in_reset()) fail("apb_ready while the APB side is in reset");
    end

    if (ready && apb_sel && apb_enable && master == M_ACCESS) complete_access(slverr, rdata);
    if ((master == M_SETUP || master == M_ACCESS) && access_wait > APB_WATCHDOG)
      fail($sformatf("APB access to 0x%04h hung for %0d pclk cycles", current.addr, access_wait));
  endfunction

  // Note the setup edge of an access and tell the model what it implies
  function automatic void setup_access(int zone);
    setup_edge = pclk_edges;
    setup_zone = zone;
    setup_gap = int'(pclk_edges - last_done_edge);
    setup_t1 = last_clk_rise + period_ns - $realtime;
    setup_quiet = presetn && apb_high_edges >= 12 && !scan_mode;
    first_access_zone = -1;
    apb_cut = 0;
    if (current.ticket == aimed_ticket && clk_edges + 5 != aimed_edge)
      fail($sformatf("APB %0d: setup edge gives core edge %0d for the end of its ACCESS cycle, planned %0d", current.ticket, clk_edges + 5, aimed_edge));
    if (!model_on) return;

    // Raised at this edge, the request reaches the end of its ACCESS cycle at core edge 5
    if (setup_quiet && zone == 0 && setup_gap >= 3) begin
      foreach (cands[i]) cands[i].set_access_edge(current.ticket, clk_edges + 5);
      if (current.write && (decode(current.addr) == KIND_CTRL || decode(current.addr) == KIND_STATUS)) timed_writes++;
    end

    // A request raised after rst_n has been low for three clk cycles never takes effect
    if (setup_quiet && setup_gap >= 6 && !rst_n && $realtime - core_fall_time >= 3.0 * period_ns) begin
      hfu_model next [$];
      string first_reason = "";
      foreach (cands[i]) begin
        if (cands[i].request_in_reset(current.ticket)) next.push_back(cands[i]);
        else if (first_reason == "") first_reason = cands[i].reason;
      end
      if (next.size() == 0) fail(first_reason);
      cands = next;
      if (trace) note($sformatf("APB %0d raised inside a core reset", current.ticket));
    end
  endfunction

  function automatic bit refused_kind(logic [13:0] addr, bit write);
    reg_kind_e kind = decode(addr);
    return kind == KIND_UNMAPPED || (write && (kind == KIND_FRAMES || kind == KIND_OFFSET));
  endfunction

  // Check the wait states of a completed access against the access timing of the interface
  function automatic void check_waits(bit slverr, zone_e zone);
    int waits = int'(pclk_edges - setup_edge) - 1;
    bit calibration = decode(current.addr) == KIND_CAL;
    int low = calibration ? 6 : 4;
    int high = calibration ? 7 : 4;
    string what = $sformatf("%s %s 0x%04h", calibration ? "calibration" : "register", direction(current.write), current.addr);

    if (!setup_quiet || apb_cut || !presetn) return;
    if (zone == ZONE_NORMAL) begin

      // Count the pclk edges to the one that samples the acknowledge, at core edge 5 or 11 after the setup edge
      if (setup_gap >= 3) begin
        low = int'($ceil((setup_t1 + (calibration ? 10.0 : 4.0) * period_ns) / PCLK_PERIOD)) + 2;
        high = low;
      end
      if (setup_gap == 2) high += 1;
      if (setup_gap <= 1) begin
        high += 2;
        if (prev_answered) low += 1;
      end
      if (waits < low || waits > high)
        fail($sformatf("%s with its setup %0d pclk edges after the previous access took %0d wait states, expected %0d to %0d",
                       what, setup_gap, waits, low, high));
      waits_checked++;
    end
    if (setup_zone == 2 && first_access_zone == 2) begin
      if (waits != 1 || !slverr)
        fail($sformatf("%s inside a core reset took %0d wait states with slverr %0b, expected 1 with apb_slverr", what, waits, slverr));
      refusals_checked++;
    end
    if (slverr && zone_flag && setup_zone == 0 && !refused_kind(current.addr, current.write) && pclk_edges > core_fall_edge + 4)
      fail($sformatf("%s refused at pclk edge %0d after rst_n fell, expected by edge 4", what, pclk_edges - core_fall_edge));
  endfunction

  function automatic void complete_access(bit slverr, logic [31:0] rdata);
    zone_e zone;
    result_t outcome;
    if (zone_flag && !zone_maybe && !zone_normal) zone = ZONE_FLAGGED;
    else if (!zone_flag && !zone_maybe) zone = ZONE_NORMAL;
    else zone = ZONE_FREE;

    // Hold the read data pins to the protocol at every reset length
    if (apb_live && current.write && rdata != 0) fail($sformatf("apb_rdata 0x%08h at the end of a write to 0x%04h", rdata, current.addr));
    if (apb_checking && !current.hold) check_waits(slverr, zone);

    if (model_on && apb_checking) begin
      hfu_model next [$];
      string first_reason = "";
      foreach (cands[i]) begin
        if (cands[i].completion_forks(slverr, zone)) begin
          hfu_model other = cands[i].clone();
          if (other.apb_complete(current.ticket, slverr, rdata, zone, 1, clk_edges)) next.push_back(other);
        end
        if (cands[i].apb_complete(current.ticket, slverr, rdata, zone, 0, clk_edges)) next.push_back(cands[i]);
        else if (first_reason == "") first_reason = cands[i].reason;
      end
      if (next.size() == 0) fail(first_reason);
      merge(next);
      cands = next;
    end else if (model_on) begin
      foreach (cands[i]) void'(cands[i].apb_complete(current.ticket, slverr, rdata, ZONE_FREE, 1, clk_edges));
    end

    if (trace) note($sformatf("APB %0d %s 0x%04h done: slverr %0b rdata 0x%08h zone %s", current.ticket,
                              direction(current.write), current.addr, slverr, rdata, zone.name()));
    outcome.rdata = rdata;
    outcome.slverr = slverr;
    outcome.aborted = 0;
    outcome.duration = $realtime - access_start;
    results[current.ticket] = outcome;
    completed++;
    last_done_edge = pclk_edges;
    prev_answered = (zone == ZONE_NORMAL) && !apb_cut;
    master = M_DONE;
  endfunction

  function automatic void abort_access();
    result_t outcome;
    if (model_on) begin
      hfu_model next [$];
      foreach (cands[i]) begin
        if (cands[i].abort_forks()) begin
          hfu_model other = cands[i].clone();
          other.apb_abort(current.ticket, 1, clk_edges);
          next.push_back(other);
        end
        cands[i].apb_abort(current.ticket, 0, clk_edges);
        next.push_back(cands[i]);
      end
      merge(next);
      cands = next;
    end
    if (trace) note($sformatf("APB %0d to 0x%04h abandoned", current.ticket, current.addr));
    outcome.rdata = 0;
    outcome.slverr = 1;
    outcome.aborted = 1;
    outcome.duration = $realtime - access_start;
    results[current.ticket] = outcome;
    completed++;
    last_done_edge = pclk_edges;
    prev_answered = 0;
    master = M_IDLE;
  endfunction

  function automatic void drive_idle();
    apb_sel = 0;
    apb_enable = 0;
    apb_write = $urandom;
    apb_addr = $urandom;
    apb_wdata = $urandom;
  endfunction

  function automatic void pclk_drive();
    last_pclk_fall = $realtime;

    // Abandon the access once the APB side is surely in reset
    if ((master == M_SETUP || master == M_ACCESS) && !current.hold && !presetn && apb_low_edges >= 4) abort_access();
    else if ((master == M_SETUP || master == M_ACCESS) && current.drop && apb_cut && apb_fall_edges >= 3) abort_access();
    if (master == M_DONE) master = M_IDLE;

    if (master == M_IDLE) begin
      if (request_q.size() > 0 && (presetn || request_q[0].hold) && !apb_pause) begin
        current = request_q.pop_front();
        apb_sel = 1;
        apb_enable = 0;
        apb_addr = current.addr;
        apb_write = current.write;
        apb_wdata = current.write ? current.wdata : 32'($urandom);
        master = M_SETUP;
        access_wait = 0;
        access_start = $realtime;
        zone_flag = 0;
        zone_maybe = 0;
        zone_normal = 0;
        if (model_on) foreach (cands[i]) cands[i].apb_start(current.ticket, current.addr, current.write, current.wdata, clk_edges);
        if (trace) note($sformatf("APB %0d %s 0x%04h start", current.ticket, direction(current.write), current.addr));
        -> setup_driven;
      end else begin
        drive_idle();
      end
    end else if (master == M_SETUP) begin
      apb_enable = 1;
      master = M_ACCESS;
    end
  endfunction

  function automatic int apb_post(logic [13:0] addr, bit write, logic [31:0] wdata, bit hold = 0, bit drop = 0);
    request_t request;
    request.addr = addr;
    request.write = write;
    request.wdata = wdata;
    request.hold = hold;
    request.drop = drop;
    request.ticket = issued++;
    request_q.push_back(request);
    return request.ticket;
  endfunction

  task automatic apb_wait(int ticket, output result_t outcome);
    while (completed <= ticket || !results.exists(ticket)) @(negedge pclk);
    outcome = results[ticket];
    results.delete(ticket);
  endtask

  task automatic apb_access(logic [13:0] addr, bit write, logic [31:0] wdata, output result_t outcome, input bit hold = 0);
    int ticket = apb_post(addr, write, wdata, hold);
    apb_wait(ticket, outcome);
  endtask

  task automatic write_reg(logic [13:0] addr, logic [31:0] wdata);
    result_t outcome;
    apb_access(addr, 1, wdata, outcome);
  endtask

  task automatic read_reg(logic [13:0] addr, output logic [31:0] rdata);
    result_t outcome;
    apb_access(addr, 0, 0, outcome);
    rdata = outcome.rdata;
  endtask

  // Stimulus styles

  localparam int STYLE_RANDOM = 0;
  localparam int STYLE_OFFSETS = 1;
  localparam int STYLE_DIRECTED = 2;
  localparam int STYLE_FLAT = 3;
  localparam int MODE_PLAIN = 0;
  localparam int MODE_TIE = 1;
  localparam int MODE_EMPTY = 2;
  localparam int MODE_DENSE = 3;

  function automatic int wrap18(int value);
    /*verilator no_inline_task*/
    return value & 32'h3FFFF;
  endfunction

  function automatic int pick(int choices [$]);
    /*verilator no_inline_task*/
    return choices[$urandom % choices.size()];
  endfunction

  // Stimulus generator
  class stimulus;

    item_t beat_q [$];
    logic [31:0] cal_image [2][COLUMNS];
    bit cal_image_known [2][COLUMNS];
    logic [7:0] stored_coarse [2][COLUMNS];
    int planned [2][COLUMNS];
    bit pair_linked [COLUMNS];
    int pair_delta [COLUMNS];
    int style;
    int laser_pct;
    int sat_pct;
    int gen_threshold [2];
    int region_centre [REGIONS];
    int region_target [REGIONS];
    int region_mode [REGIONS];
    int projector_shift;
    beat_t full_line [BEATS];

    function logic [31:0] cal_word(int kind, int p, int column);
      int ref_phase;
      int gain;
      int bias;
      int r = $urandom % 100;
      if (kind == STYLE_FLAT) return '0;
      ref_phase = $urandom & 32'h3FFFF;
      gain = (r < 70) ? rand_range(0, 300) : ((r < 90) ? rand_range(300, 1500) : rand_range(0, 4095));
      bias = ($urandom % 100 < 70) ? 0 : rand_range(-2, 1);
      if (kind == STYLE_OFFSETS) begin
        gain = 1024;
        bias = 0;
        if (p == 1) ref_phase = wrap18(int'(cal_image[0][column][17:0]) - projector_shift);
      end
      if (kind == STYLE_DIRECTED) begin
        ref_phase = pick('{0, 1, 262143, 131072, 131071, 4095, 4096, $urandom & 32'h3FFFF});
        gain = pick('{0, 1, 511, 512, 513, 1023, 1024, 1536, 2048, 4095, rand_range(0, 4095)});
        bias = pick('{-2, -1, 0, 1});
        if (pair_linked[column]) begin
          gain = 1024;
          if (p == 1) return cal_image[0][column];
        end
      end
      return {2'(bias), 12'(gain), 18'(ref_phase)};
    endfunction

    function int next_phase(int p, int column);
      int ref_phase = int'(cal_image[p][column][17:0]);
      int bias = int'(signed'(cal_image[p][column][31:30]));
      int r = $urandom % 100;
      if (style == STYLE_OFFSETS) return wrap18(ref_phase + region_centre[column / 64] + rand_range(-400, 400));
      if (style == STYLE_DIRECTED) begin
        if (p == 1 && pair_linked[column]) return wrap18(planned[0][column] + pair_delta[column]);
        if (r < 8) return 0;
        if (r < 16) return 262143;
        return wrap18(ref_phase - bias * 4096
                      + pick('{0, 1, -1, 2, -2, 3, -3, 5, -5, 131071, -131072, 65535, -65536, 32767, -32768, rand_range(-40000, 40000)}));
      end
      return $urandom & 32'h3FFFF;
    endfunction

    function int pick_modulation(int p);
      int t = gen_threshold[p];
      if (style == STYLE_DIRECTED) return pick('{t > 0 ? t - 1 : 0, t, t < 255 ? t + 1 : 255, 0, 255, rand_range(0, 255)});
      return rand_range(0, 255);
    endfunction

    // Build the beat at counter value c
    function beat_t make_beat(int c, bit sol, bit sof, bit eof);
      beat_t value;
      value = '0;
      value.sol = sol;
      value.sof = sof;
      value.eof = eof;
      for (int l = 0; l < LANES; l++) begin
        int column = c * LANES + l;
        int region = column / 64;
        int predicted [2];
        for (int p = 0; p < 2; p++) begin
          int phase;
          int next;
          int mid;
          int fine;
          int coarse;
          bit clipped;
          if (style == STYLE_OFFSETS && p == 1) begin
            value.coarse[1][l] = value.coarse[0][l];
            value.mid[1][l] = value.mid[0][l];
            value.fine[1][l] = value.fine[0][l];
            predicted[1] = predicted[0];
            stored_coarse[1][column] = stored_coarse[0][column];
          end else begin
            phase = planned[p][column];
            next = next_phase(p, column);
            planned[p][column] = next;
            mid = (phase >> 7) & 255;
            fine = phase & 4095;
            coarse = next >> 10;
            if (style != STYLE_OFFSETS) begin
              int r = $urandom % 100;
              if (r < 4) begin
                mid = $urandom & 255;
                fine = $urandom & 4095;
                coarse = $urandom & 255;
              end else if (r < 6) begin
                mid = 0;
                fine = 0;
                coarse = 0;
              end else if (r < 8) begin
                mid = 255;
                fine = 4095;
                coarse = 255;
              end else if (r < 20) begin
                mid = (mid + rand_range(-24, 24)) & 255;
              end else if (r < 30) begin
                coarse = (coarse + rand_range(-2, 2)) & 255;
              end
            end
            pixel_height(stored_coarse[p][column], 8'(mid), 12'(fine), cal_image[p][column], predicted[p], clipped);
            stored_coarse[p][column] = 8'(coarse);
            value.coarse[p][l] = 8'(coarse);
            value.mid[p][l] = 8'(mid);
            value.fine[p][l] = 12'(fine);
          end
          value.modulation[p][l] = 8'(pick_modulation(p));
          value.sat[p][l] = ($urandom % 100) < sat_pct;
        end

        // Laser line
        value.laser_valid[l] = ($urandom % 100) < laser_pct;
        value.laser[l] = 16'(clip16(predicted[0] + rand_range(-60, 60)));
        if ($urandom % 100 < 10) value.laser[l] = 16'($urandom);
        if (style == STYLE_OFFSETS) begin
          value.laser[l] = 16'(clip16(predicted[0] + region_target[region] + rand_range(-20, 20)));
          if (region_mode[region] == MODE_TIE) begin
            for (int p = 0; p < 2; p++) begin
              value.modulation[p][l] = 8'hFF;
              value.sat[p][l] = 0;
            end
            value.laser_valid[l] = 1;
            value.laser[l] = 16'(clip16(predicted[0] + region_target[region] + (column & 1)));
          end
          if (region_mode[region] == MODE_DENSE) begin
            for (int p = 0; p < 2; p++) begin
              value.modulation[p][l] = 8'hFF;
              value.sat[p][l] = 0;
            end
            value.laser_valid[l] = 1;
            value.laser[l] = 16'(clip16(predicted[0] + region_target[region] + rand_range(-500, 500)));
          end
          if (region_mode[region] == MODE_EMPTY) value.laser_valid[l] = 0;
        end
      end
      return value;
    endfunction

    // Build one line in which every pixel of both projectors adds a residual, and which can repeat unchanged.
    // Each pixel's coarse phase is taken from its own mid and fine phases, so the one stored by the line before fits.
    function void plan_full_line();
      for (int c = 0; c < BEATS; c++) begin
        beat_t value = '0;
        for (int l = 0; l < LANES; l++) begin
          int column = c * LANES + l;
          int region = column / 64;
          int phase = wrap18(int'(cal_image[0][column][17:0]) + region_centre[region] + rand_range(-400, 400));
          int height;
          bit clipped;
          for (int p = 0; p < 2; p++) begin
            value.coarse[p][l] = 8'(phase >> 10);
            value.mid[p][l] = 8'(phase >> 7);
            value.fine[p][l] = 12'(phase);
            value.modulation[p][l] = 8'hFF;
            planned[p][column] = phase;
            stored_coarse[p][column] = 8'(phase >> 10);
          end
          pixel_height(8'(phase >> 10), 8'(phase >> 7), 12'(phase), cal_image[0][column], height, clipped);
          value.laser_valid[l] = 1;
          value.laser[l] = 16'(clip16(height + region_target[region] + rand_range(-20, 20)));
        end
        full_line[c] = value;
      end
    endfunction

    function int inner_gap(int gap_style);
      int r = $urandom % 100;
      if (gap_style == 0) return 0;
      if (r < 60) return 0;
      if (r < 90) return rand_range(1, 3);
      return rand_range(5, 40);
    endfunction

    // Queue one line of beats from counter value start_c
    function void push_line(int beats, bit with_sol, bit sof, bit eof, int first_gap, int gap_style = 0, int start_c = 0);
      for (int k = 0; k < beats; k++) begin
        item_t entry;
        entry.beat = make_beat((start_c + k) % BEATS, with_sol && k == 0, sof && k == 0, eof && k == beats - 1);
        entry.gap = (k == 0) ? first_gap : inner_gap(gap_style);
        beat_q.push_back(entry);
      end
    endfunction

    function void push_frame(int lines, int first_gap, int gap_style = 0);
      for (int n = 0; n < lines; n++) push_line(BEATS, 1, n == 0, n == lines - 1, (n == 0) ? first_gap : inner_gap(gap_style), gap_style);
    endfunction

    function void plan_regions(int frame);
      for (int g = 0; g < REGIONS; g++) begin
        region_centre[g] = rand_range(-15000, 15000);
        region_target[g] = rand_range(-2000, 2000);
        region_mode[g] = MODE_PLAIN;
      end
      region_mode[(2 + frame) % REGIONS] = MODE_TIE;
      region_target[(2 + frame) % REGIONS] = rand_range(1, 500);
      region_mode[(3 + frame) % REGIONS] = MODE_TIE;
      region_target[(3 + frame) % REGIONS] = -rand_range(2, 500);
      region_mode[(4 + frame) % REGIONS] = MODE_EMPTY;
      region_centre[(5 + frame) % REGIONS] = -12000;
      region_target[(5 + frame) % REGIONS] = 40000;
      region_centre[(6 + frame) % REGIONS] = 12000;
      region_target[(6 + frame) % REGIONS] = -40000;
      region_centre[(7 + frame) % REGIONS] = 20000;
      region_target[(7 + frame) % REGIONS] = 0;
    endfunction

  endclass

  stimulus gen;

  task automatic wait_clk(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_sent();
    while (gen.beat_q.size() > 0 || have_item || presenting) @(posedge clk);
  endtask

  task automatic wait_drained();
    wait_sent();
    wait_clk(LATENCY + 2);
  endtask

  // Stop new beats and let the pipeline empty
  task automatic pause_traffic();
    traffic_pause = 1;
    while (presenting) @(posedge clk);
    wait_clk(LATENCY + 2);
  endtask

  function automatic logic [13:0] cal_addr(int p, int column);
    /*verilator no_inline_task*/
    return 14'((p * COLUMNS + column) * 4);
  endfunction

  task automatic load_calibration(int kind);
    int last;
    result_t outcome;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COLUMNS; k++) gen.cal_image[p][k] = gen.cal_word(kind, p, k);
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COLUMNS; k++) last = apb_post(cal_addr(p, k) | 14'($urandom % 4), 1, gen.cal_image[p][k]);
    end
    for (int t = last - 2 * COLUMNS + 1; t <= last; t++) begin
      apb_wait(t, outcome);
      if (outcome.slverr) fail("calibration load refused");
    end
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COLUMNS; k++) gen.cal_image_known[p][k] = 1;
    end
    note("calibration loaded");
  endtask

  // Read back every calibration word
  task automatic read_calibration();
    int last;
    result_t outcome;
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COLUMNS; k++) last = apb_post(cal_addr(p, k), 0, 0);
    end
    for (int t = last - 2 * COLUMNS + 1; t <= last; t++) apb_wait(t, outcome);
    note("calibration read back");
  endtask

  task automatic read_registers();
    logic [31:0] value;
    read_reg(ADDR_CTRL, value);
    read_reg(ADDR_THRESHOLD, value);
    read_reg(ADDR_TOLERANCE, value);
    read_reg(ADDR_STATUS, value);
    read_reg(ADDR_FRAMES, value);
    for (int i = 0; i < 32; i++) read_reg(ADDR_OFFSET + 14'(4 * i), value);
  endtask

  // Resets

  task automatic start_model();
    hfu_model fresh = new();
    fresh.preload(gen.cal_image, gen.cal_image_known);
    cands.delete();
    cands.push_back(fresh);
    model_on = 1;
  endtask

  // Assert the chosen resets now and release them after width ns
  task automatic pulse(bit core, bit apb, real width);
    if (trace) note($sformatf("reset%s%s for %0.3f ns", core ? " core" : "", apb ? " APB" : "", width));
    if (core) rst_n = 0;
    if (apb) presetn = 0;
    #(width);
    if (core) rst_n = 1;
    if (apb) presetn = 1;
  endtask

  // Wait until a reset may start so that it ends just before a pclk fall
  task automatic align_release();
    @(negedge pclk);
    #(PCLK_PERIOD - rand_ns(0.3, 9.0) + 0.0013);
  endtask

  // Leave the power-up state; the reset runs do it with minimum-length pulses, alone or together
  task automatic initial_reset();
    rst_n = 1;
    presetn = 1;
    #(1.013);
    case (test)
      "reset_core": begin
        pulse(1, 0, RESET_MIN);
        #(rand_ns(10.0, 200.0));
        pulse(0, 1, RESET_MIN);
      end
      "reset_apb": begin
        pulse(0, 1, RESET_MIN);
        #(rand_ns(10.0, 200.0));
        pulse(1, 0, RESET_MIN);
      end
      "reset_both": pulse(1, 1, RESET_MIN);
      default: pulse(1, 1, RESET_MIN + 20.0);
    endcase
    repeat (8) @(posedge pclk);
    apb_checking = 1;
    apb_live = 1;
    note("out of reset");
  endtask

  task automatic check_first_edge_beats();
    if (first_edge_beats == 0) fail("no beat was taken at the first edge after a core reset");
    note($sformatf("%0d beats taken at the first edge after a core reset", first_edge_beats));
  endtask

  // Check the core registers after a core reset
  task automatic check_defaults();
    read_registers();
  endtask

  // Background traffic and register accesses

  bit traffic_stop;
  bit background_stop;
  bit background_pause;
  int background_word;

  task automatic traffic_loop(int lines_per_frame, int gap_style);
    int line = 0;
    while (!traffic_stop) begin
      if (gen.beat_q.size() < BEATS) begin
        bit sof = (line == 0);
        bit eof = (line == lines_per_frame - 1);
        gen.push_line(BEATS, 1, sof, eof, sof ? rand_range(BLANK_SAFE - 1, BLANK_SAFE + 40) : gen.inner_gap(gap_style), gap_style);
        line = (line + 1) % lines_per_frame;
      end
      @(posedge clk);
    end
  endtask

  task automatic background_loop(bit with_writes);
    result_t outcome;
    while (!background_stop) begin
      int r = $urandom % 100;
      int p = $urandom % 2;
      int k = $urandom % COLUMNS;
      if (background_pause || !rst_n || !presetn) begin
        @(negedge pclk);
        continue;
      end
      if (r < 30) begin
        apb_access(cal_addr(p, k), 0, 0, outcome);
      end else if (r < 50 && with_writes) begin
        logic [31:0] word = gen.cal_word(STYLE_RANDOM, p, k);
        background_word = p * COLUMNS + k;
        apb_access(cal_addr(p, k), 1, word, outcome);
        if (!outcome.slverr && !outcome.aborted) gen.cal_image[p][k] = word;
      end else if (r < 90) begin
        apb_access(pick_register(), 0, 0, outcome);
      end else begin
        apb_access(pick_refused(), $urandom % 2, $urandom, outcome);
      end
      repeat ($urandom % 4) @(negedge pclk);
    end
  endtask

  function automatic logic [13:0] pick_register();
    /*verilator no_inline_task*/
    int r = $urandom % 6;
    if (r == 0) return ADDR_CTRL;
    if (r == 1) return ADDR_THRESHOLD;
    if (r == 2) return ADDR_TOLERANCE;
    if (r == 3) return ADDR_STATUS | 14'($urandom % 4);
    if (r == 4) return ADDR_FRAMES;
    return ADDR_OFFSET + 14'(4 * ($urandom % 32));
  endfunction

  // Pick an unmapped or read-only address
  function automatic logic [13:0] pick_refused();
    /*verilator no_inline_task*/
    int r = $urandom % 5;
    if (r == 0) return 14'h2014 + 14'(4 * ($urandom % 59));
    if (r == 1) return 14'h2180 + 14'(4 * ($urandom % 100));
    if (r == 2) return 14'h3FFC;
    if (r == 3) return ADDR_FRAMES;
    return ADDR_OFFSET + 14'(4 * ($urandom % 32));
  endfunction

  // Runs

  task automatic run_workload();
    logic [31:0] value;
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    gen.gen_threshold = '{16, 32};
    write_reg(ADDR_THRESHOLD, 32'h2010);
    for (int f = 0; f < 4; f++) begin
      gen.push_frame(3, (f == 0) ? 5 : BLANK_SAFE - 1);
      wait_sent();
      note($sformatf("frame %0d sent", f));
    end
    wait_drained();
    wait_clk(BLANK_SAFE);
    read_registers();
    close_line();
    if (cycles_total == 0) fail("no lines delivered");
    $display("FIGURE pixels_per_cycle %0.2f", real'(pixels_total) / real'(cycles_total));
    $display("FIGURE latency_cycles %0d", latency_seen);
  endtask

  task automatic run_stalls();
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    fork
      background_loop(1);
    join_none
    for (int f = 0; f < 4; f++) begin
      gen.push_frame(3, (f == 0) ? 3 : rand_range(BLANK_SAFE - 1, BLANK_SAFE + 300), 1);
      wait_sent();
      note($sformatf("frame %0d sent with bubbles", f));
    end
    background_stop = 1;
    wait_drained();
    read_registers();
  endtask

  task automatic run_calibration();
    int last;
    result_t outcome;
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    fork
      traffic_loop(4, 0);
    join_none

    // Reload every word during traffic, with reads in between
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        gen.cal_image[p][k] = gen.cal_word(STYLE_RANDOM, p, k);
        last = apb_post(cal_addr(p, k) | 14'($urandom % 4), 1, gen.cal_image[p][k]);
        if ($urandom % 4 == 0) last = apb_post(cal_addr($urandom % 2, $urandom % COLUMNS), 0, 0);
        if ($urandom % 8 == 0) last = apb_post(pick_register(), 0, 0);
      end
      apb_wait(last, outcome);
      note($sformatf("projector %0d reloaded during traffic", p));
    end
    while (completed < issued) @(negedge pclk);
    read_calibration();
    traffic_stop = 1;
    wait_drained();
  endtask


  task automatic offsets_frame(int frame, int first_gap, int trailing = 0, int lines = 3);
    gen.plan_regions(frame);
    if (lines > 3) begin
      for (int g = 0; g < REGIONS; g++) begin
        gen.region_mode[g] = MODE_DENSE;
        gen.region_target[g] = rand_range(-30000, 30000);
      end
    end
    gen.push_frame(lines, first_gap);

    // Lines after in_eof belong to no frame and must not reach the accumulator
    for (int g = 0; g < REGIONS; g++) begin
      gen.region_target[g] = (g % 2) ? 20000 : -20000;
      gen.region_mode[g] = MODE_PLAIN;
    end
    for (int n = 0; n < trailing; n += BEATS) gen.push_line((trailing - n < BEATS) ? trailing - n : BEATS, 1, 0, 0, 0);
    wait_sent();
    note($sformatf("offsets frame %0d sent", frame));
  endtask

  // Send a frame of 4,096 copies of the full line, after one copy outside any frame
  task automatic send_full_frame(int first_gap);
    for (int n = 0; n <= 4096; n++) begin
      while (gen.beat_q.size() > BEATS) @(posedge clk);
      for (int c = 0; c < BEATS; c++) begin
        item_t entry;
        entry.beat = gen.full_line[c];
        entry.beat.sol = c == 0;
        entry.beat.sof = n == 1 && c == 0;
        entry.beat.eof = n == 4096 && c == BEATS - 1;
        entry.gap = (n == 0 && c == 0) ? first_gap : 0;
        gen.beat_q.push_back(entry);
      end
      if (n % 1024 == 0) note($sformatf("full frame at line %0d", n));
    end
    wait_sent();
    note("full frame sent");
  endtask

  task automatic read_offsets();
    logic [31:0] value;
    string text = "";
    for (int i = 0; i < 32; i++) begin
      read_reg(ADDR_OFFSET + 14'(4 * i), value);
      text = {text, $sformatf(" %0d", signed'(value))};
    end
    note($sformatf("offsets%s", text));
  endtask

  task automatic run_offsets();
    logic [31:0] value;
    gen.style = STYLE_OFFSETS;
    gen.projector_shift = 37;
    load_calibration(STYLE_OFFSETS);
    gen.gen_threshold = '{16, 16};
    write_reg(ADDR_THRESHOLD, 32'h1010);

    offsets_frame(0, 5);
    offsets_frame(1, BLANK_SAFE - 1);
    fork
      read_offsets();
    join_none
    offsets_frame(2, BLANK_SAFE - 1);

    // Blank for 8 cycles so that the division is late
    offsets_frame(3, 7);
    offsets_frame(4, 399);
    offsets_frame(5, BLANK_SAFE + 100);
    wait_drained();
    read_offsets();

    // Accumulation off for one frame
    write_reg(ADDR_CTRL, 32'h1);
    offsets_frame(6, BLANK_SAFE - 1);
    wait_drained();
    write_reg(ADDR_CTRL, 32'h2);
    offsets_frame(7, BLANK_SAFE - 1);

    // Clear while the division runs
    wait_drained();
    wait_clk(80);
    write_reg(ADDR_CTRL, 32'h7);
    read_offsets();
    offsets_frame(8, BLANK_SAFE - 1, 640);
    offsets_frame(9, BLANK_SAFE - 641);
    offsets_frame(10, BLANK_SAFE - 1, 0, 130);
    offsets_frame(11, BLANK_SAFE - 1);
    offsets_frame(12, 700);
    wait_drained();
    read_registers();
    write_reg(ADDR_STATUS, 32'h4);
    read_reg(ADDR_STATUS, value);
    write_reg(ADDR_STATUS, 32'hF);
    read_registers();

    // Start one frame an edge before the division ends and the next at the edge where it ends
    gen.plan_regions(13);
    gen.push_frame(3, 5);
    gen.plan_regions(14);
    gen.push_frame(3, SHADOW_READY - SOF_TO_SELECT - 2);
    gen.plan_regions(15);
    gen.push_frame(3, SHADOW_READY - SOF_TO_SELECT - 1);
    wait_drained();
    note($sformatf("frames 14 and 15 started %0d and %0d edges after an in_eof beat", sof_blank[0], sof_blank[1]));
    read_reg(ADDR_STATUS, value);
    read_offsets();

    // Fill every region of both projectors with 262,144 residuals, the most that one frame can add.
    // The frame takes over a million cycles, about 20 s in Verilator, so it runs only with +full_frame.
    if (full_frame) begin
      write_reg(ADDR_CTRL, 32'h7);
      for (int g = 0; g < REGIONS; g++) begin
        gen.region_centre[g] = rand_range(-15000, 15000);
        gen.region_target[g] = (g % 2) ? rand_range(100, 3000) : -rand_range(100, 3000);
      end
      gen.plan_full_line();
      send_full_frame(5);
      offsets_frame(16, BLANK_SAFE - 1);
      wait_drained();
      read_offsets();
    end
  endtask

  // Frames as short as one beat

  function automatic beat_t flat_beat(bit sol, bit sof, bit eof, bit laser_on, int laser_base, int laser_step);
    beat_t value = '0;
    value.sol = sol;
    value.sof = sof;
    value.eof = eof;
    for (int l = 0; l < LANES; l++) begin
      value.modulation[0][l] = 8'd200;
      value.modulation[1][l] = 8'd200;
      value.laser_valid[l] = laser_on;
      value.laser[l] = 16'(laser_base + laser_step * l);
    end
    return value;
  endfunction

  // Queue one whole line, with in_sof on its first beat and in_eof on beat eof_at (none when negative)
  function automatic void push_flat_line(bit sof, int eof_at, int first_gap, bit laser_on = 0, int laser_base = 0, int laser_step = 0);
    for (int c = 0; c < BEATS; c++) begin
      item_t entry;
      entry.beat = flat_beat(c == 0, sof && c == 0, c == eof_at, laser_on, laser_base, laser_step);
      entry.gap = (c == 0) ? first_gap : 0;
      gen.beat_q.push_back(entry);
    end
  endfunction

  task automatic expect_offsets(string when, int offset_first, int offset_rest);
    logic [31:0] value;
    for (int i = 0; i < 2 * REGIONS; i++) begin
      int expected = (i % REGIONS == 0) ? offset_first : offset_rest;
      read_reg(ADDR_OFFSET + 14'(4 * i), value);
      if (int'(signed'(value)) != expected)
        fail($sformatf("%s: OFFSET of projector %0d region %0d reads %0d, expected %0d", when, i / REGIONS, i % REGIONS,
                       signed'(value), expected));
    end
  endtask

  task automatic expect_in_time(string when);
    logic [31:0] value;
    read_reg(ADDR_STATUS, value);
    if (value[STATUS_OFFSET_LATE]) fail($sformatf("%s: STATUS.OFFSET_LATE is set", when));
  endtask

  // Accept the in_eof beat k cycles after the in_sof beat of its frame, and finish the line outside the frame
  task automatic send_short_frame(int k, bit laser_on, int laser_base, int laser_step);
    push_flat_line(1, k, 3, laser_on, laser_base, laser_step);
    wait_sent();
    if (last_eof_edge - last_sof_edge != k)
      fail($sformatf("in_eof accepted %0d cycles after in_sof, planned %0d", last_eof_edge - last_sof_edge, k));
  endtask

  task automatic run_short_frames();
    string what;

    // Every height is 0, so an unmasked pixel leaves with its offset
    gen.style = STYLE_FLAT;
    load_calibration(STYLE_FLAT);
    write_reg(ADDR_THRESHOLD, 32'h0);

    // Apply a short frame's own division at the next in_sof
    for (int k = 0; k <= 4; k++) begin

      // Lanes carry 5000 upwards, so the mean is 5000 + (LANES - 1) / 2 with its tie rounded up
      int mean = 5000 + LANES / 2;
      what = $sformatf("frame after one with in_eof at in_sof + %0d", k);
      write_reg(ADDR_CTRL, 32'h7);
      write_reg(ADDR_STATUS, 32'hF);
      push_flat_line(0, -1, 5);
      send_short_frame(k, 1, 5000, 1);
      watch_frame(what, mean, 0);
      push_flat_line(1, -1, 800);
      push_flat_line(0, BEATS - 1, 0);
      wait_drained();
      expect_watched(BEATS * LANES);
      expect_offsets(what, mean, 0);
      expect_in_time(what);
      note($sformatf("in_sof at edge n, in_eof at n + %0d: offset %0d in region 0 from the next in_sof", k, mean));
    end

    // Apply the previous frame's offsets at a short frame's in_sof
    for (int k = 0; k <= 4; k++) begin
      what = $sformatf("frame with in_eof at in_sof + %0d", k);
      write_reg(ADDR_CTRL, 32'h7);
      write_reg(ADDR_STATUS, 32'hF);

      // Send frame A with a residual of 1000 in every region
      push_flat_line(0, -1, 5);
      push_flat_line(1, -1, 3, 1, 1000, 0);
      push_flat_line(0, BEATS - 1, 0, 1, 1000, 0);
      wait_sent();

      // Send frame B after A's division, without laser heights
      push_flat_line(0, -1, 800);
      watch_frame(what, 1000, 1000);
      send_short_frame(k, 0, 0, 0);
      wait_clk(LATENCY + 2);
      expect_watched((k + 1) * LANES);
      expect_offsets(what, 1000, 1000);
      expect_in_time(what);

      // Keep them through frame C
      what = $sformatf("frame after one with in_eof at in_sof + %0d and no laser heights", k);
      watch_frame(what, 1000, 1000);
      push_flat_line(1, -1, 800);
      push_flat_line(0, BEATS - 1, 0);
      wait_drained();
      expect_watched(BEATS * LANES);
      expect_offsets(what, 1000, 1000);
      expect_in_time(what);
      note($sformatf("in_sof at edge n, in_eof at n + %0d: offset 1000 of the frame before from its own in_sof", k));
    end
  endtask

  task automatic run_arithmetic();
    logic [31:0] value;
    gen.style = STYLE_DIRECTED;
    for (int k = 0; k < COLUMNS; k++) begin
      gen.pair_linked[k] = ($urandom % 2) == 0;
      gen.pair_delta[k] = pick('{0, 1, -1, 63, -63, 64, -64, 65, -65, 200, -200});
    end
    load_calibration(STYLE_DIRECTED);
    gen.gen_threshold = '{64, 128};
    write_reg(ADDR_THRESHOLD, 32'h8040);
    gen.laser_pct = 40;
    gen.push_frame(3, 5);
    wait_drained();

    // Keep the offsets of the first frame and stop accumulating
    wait_clk(BLANK_SAFE);
    write_reg(ADDR_CTRL, 32'h1);
    gen.push_frame(4, 3);
    wait_clk(300);
    write_reg(ADDR_THRESHOLD, 32'h7F41);
    wait_clk(200);
    write_reg(ADDR_TOLERANCE, 32'h10);
    wait_clk(200);
    write_reg(ADDR_CTRL, 32'h0);
    wait_drained();
    note("mid-line configuration writes done");

    // Tolerance extremes
    gen.gen_threshold = '{0, 255};
    write_reg(ADDR_THRESHOLD, 32'hFF00);
    write_reg(ADDR_TOLERANCE, 32'h0);
    write_reg(ADDR_CTRL, 32'h1);
    gen.push_frame(3, 3);
    wait_drained();
    write_reg(ADDR_TOLERANCE, 32'hFFFF);
    gen.gen_threshold = '{255, 1};
    write_reg(ADDR_THRESHOLD, 32'h01FF);
    gen.push_frame(3, 3);
    wait_drained();
    write_reg(ADDR_TOLERANCE, 32'h40);
    gen.gen_threshold = '{64, 128};
    write_reg(ADDR_THRESHOLD, 32'h8040);
    gen.push_frame(3, 3);
    wait_drained();
    read_registers();
  endtask

  task automatic run_malformed();
    logic [31:0] value;
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    gen.laser_pct = 50;
    gen.push_frame(3, 5);

    // Short line, then a line that starts off the counter
    gen.push_line(100, 1, 1, 0, BLANK_SAFE - 1);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    wait_drained();
    note("short line sent");
    read_reg(ADDR_STATUS, value);
    write_reg(ADDR_STATUS, 32'h1);

    // Long line
    gen.push_line(BEATS + 20, 1, 0, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    wait_drained();
    note("long line sent");
    read_reg(ADDR_STATUS, value);
    write_reg(ADDR_STATUS, 32'h1);

    // Send a line without in_sol, an in_eof in mid-line and beats outside any frame
    gen.push_line(BEATS, 0, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(50, 1, 0, 1, 0);
    gen.push_line(BEATS, 1, 0, 0, 3);
    wait_drained();
    note("missing in_sol and early in_eof sent");
    read_reg(ADDR_STATUS, value);
    read_reg(ADDR_FRAMES, value);
    write_reg(ADDR_STATUS, 32'h1);

    // in_eof without in_sof, then in_sof inside a frame
    gen.push_line(BEATS, 1, 0, 1, 5);
    wait_drained();
    read_reg(ADDR_STATUS, value);
    write_reg(ADDR_STATUS, 32'h8);
    gen.push_line(BEATS, 1, 1, 0, BLANK_SAFE);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(BEATS, 1, 1, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(100, 1, 1, 0, 0, 0);
    gen.push_line(BEATS - 100, 0, 0, 1, 0, 0, 100);
    wait_drained();
    note("in_sof inside a frame sent");
    read_registers();
    write_reg(ADDR_STATUS, 32'hF);

    // Send a frame of 4,098 lines, most of them one beat long
    wait_clk(BLANK_SAFE);
    gen.laser_pct = 100;
    gen.push_line(1, 1, 1, 0, 0);
    for (int n = 2; n <= 4095; n++) gen.push_line(1, 1, 0, 0, 0, 0, 1);
    gen.push_line(BEATS, 1, 0, 0, 0, 0, 1);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 0, 0);
    gen.push_line(BEATS, 1, 0, 1, 0);
    wait_drained();
    note("frame of 4,098 lines sent");
    read_registers();
    wait_clk(BLANK_SAFE);
    gen.push_frame(3, 0);
    wait_drained();
    read_registers();
    write_reg(ADDR_STATUS, 32'hA);
    read_reg(ADDR_STATUS, value);

    // Wrap FRAMES with single-beat frames
    for (int half = 0; half < 2; half++) begin
      for (int n = 0; n < 33000; n++) gen.push_line(1, 1, 1, 1, 0);
      wait_drained();
      read_reg(ADDR_FRAMES, value);
      note($sformatf("FRAMES reads %0d", value));
    end
  endtask

  // Register writes in mid-frame

  localparam int TRIAL_OFFSET_EN = 0;
  localparam int TRIAL_ACCUM_MID = 1;
  localparam int TRIAL_CLEAR_SOF = 2;
  localparam int TRIAL_CLEAR_MID = 3;
  localparam int TRIAL_STATUS_MARKER = 4;
  localparam int TRIAL_CLEAR_EOF = 5;
  localparam int TRIAL_STATUS_UNALIGNED = 6;
  localparam int TRIAL_STATUS_LATE = 7;
  localparam int TRIAL_CLEAR_LATE = 8;
  localparam int TRIAL_ACCUM_EOF = 9;
  localparam int TRIALS = 10;
  localparam int TRIAL_ROUNDS = 3;
  localparam int TRIAL_COUNT = TRIAL_ROUNDS * TRIALS;
  localparam int FRAME_BEATS = 3 * BEATS;

  // Edge E of a register write posted at core edge post_edge, with the request raised at the setup edge
  function automatic longint predict_access_edge(longint post_edge);
    real post_time = last_clk_rise + real'(post_edge - clk_edges) * period_ns;
    real fall = last_pclk_fall;
    while (fall <= post_time) fall += PCLK_PERIOD;
    return post_edge + longint'($floor((fall + PCLK_PERIOD / 2.0 - post_time) / period_ns)) + 5;
  endfunction

  // Queue the frame of one trial, with the events that its write is aimed at
  function automatic void push_trial_frame(int kind, int frame, int blank);
    gen.plan_regions(frame);
    for (int g = 0; g < REGIONS; g++) begin
      gen.region_mode[g] = MODE_DENSE;
      gen.region_target[g] = rand_range(-2000, 2000);
    end
    if (kind == TRIAL_STATUS_MARKER) begin
      gen.push_line(BEATS, 1, 1, 0, blank);
      gen.push_line(BEATS, 1, 1, 0, 0);
      gen.push_line(BEATS, 1, 0, 1, 0);
    end else if (kind == TRIAL_STATUS_UNALIGNED) begin
      gen.push_line(BEATS, 1, 1, 0, blank);
      gen.push_line(BEATS, 0, 0, 0, 0);
      gen.push_line(BEATS, 1, 0, 1, 0);
    end else begin
      gen.push_frame(3, blank);
    end
  endfunction

  // Beat of a trial's frame and its distance before E: the pair of distances on either side of the rule
  function automatic void trial_aim(int kind, int round, output int position, output int lead);
    int pair [2];
    position = 0;
    pair = '{0, 0};
    case (kind)
      TRIAL_CLEAR_SOF: pair = '{4, 3};
      TRIAL_CLEAR_LATE: pair = '{3, 4};
      TRIAL_STATUS_LATE: pair = '{6, 7};
      TRIAL_STATUS_MARKER: begin
        position = BEATS;
        pair = '{1, 2};
      end
      TRIAL_STATUS_UNALIGNED: begin
        position = 2 * BEATS - 1;
        pair = '{1, 2};
      end
      TRIAL_CLEAR_EOF: begin
        position = FRAME_BEATS - 1;
        pair = '{1, 0};
      end
      TRIAL_ACCUM_EOF: begin
        position = FRAME_BEATS - 1;
        pair = '{0, -1};
      end
      default: position = rand_range(BEATS + 8, FRAME_BEATS - 24);
    endcase
    if (round < 2) lead = pair[round];
    else lead = rand_range((pair[0] < pair[1]) ? pair[0] - 1 : pair[1] - 1, (pair[0] < pair[1]) ? pair[1] + 1 : pair[0] + 1);
  endfunction

  task automatic run_registers();
    logic [31:0] value;
    int sofs;
    longint sof_edge [TRIAL_COUNT];
    longint post_edge [TRIAL_COUNT];
    longint edge_e [TRIAL_COUNT];
    int blank [TRIAL_COUNT];
    int position [TRIAL_COUNT];
    int lead [TRIAL_COUNT];
    gen.style = STYLE_OFFSETS;
    gen.projector_shift = 37;
    load_calibration(STYLE_OFFSETS);
    gen.gen_threshold = '{16, 16};
    write_reg(ADDR_THRESHOLD, 32'h1010);

    // Set FRAME_LONG with a frame of 4,097 one-beat lines
    gen.laser_pct = 100;
    gen.push_line(1, 1, 1, 0, 5);
    for (int n = 2; n <= 4097; n++) gen.push_line(1, 1, 0, 0, 0, 0, 1);
    gen.push_line(BEATS, 1, 0, 1, 0);
    wait_drained();
    note("long frame sent");

    // Build offsets to clear
    offsets_frame(0, BLANK_SAFE - 1);
    offsets_frame(1, BLANK_SAFE - 1);
    wait_drained();
    read_registers();

    // Start the first frame, then place every later frame and write around the edges of the writes.
    // The frames follow without a stall or gap, so each beat's edge is known in advance.
    for (int t = 0; t < TRIAL_COUNT; t++) trial_aim(t % TRIALS, t / TRIALS, position[t], lead[t]);
    blank[0] = BLANK_SAFE;
    push_trial_frame(0, 2, blank[0]);
    sofs = sof_seen;
    while (sof_seen == sofs) @(posedge clk);
    sof_edge[0] = last_sof_edge;
    for (int t = 0; t < TRIAL_COUNT; t++) begin
      int kind = t % TRIALS;
      longint aim;
      if (t > 0) begin
        blank[t] = (kind == TRIAL_STATUS_LATE || kind == TRIAL_CLEAR_LATE) ? rand_range(4, 12) : BLANK_SAFE + rand_range(0, 40);
        sof_edge[t] = sof_edge[t - 1] + FRAME_BEATS + blank[t];
      end
      aim = sof_edge[t] + position[t] + lead[t];
      post_edge[t] = aim - 12;
      while (predict_access_edge(post_edge[t]) < aim - 2) post_edge[t]++;
      edge_e[t] = predict_access_edge(post_edge[t]);

      // Move the frame so that its beat lands exactly before E
      if (t > 0) begin
        blank[t] += int'(edge_e[t] - aim);
        sof_edge[t] += edge_e[t] - aim;
        push_trial_frame(kind, t + 2, blank[t]);
      end
      if (t > 0 && post_edge[t] < edge_e[t - 1] + 200) fail($sformatf("trial %0d planned too close to trial %0d", t, t - 1));
    end

    for (int t = 0; t < TRIAL_COUNT; t++) begin
      int kind = t % TRIALS;
      logic [13:0] addr = ADDR_CTRL;
      logic [31:0] wdata = 32'h7;
      case (kind)
        TRIAL_OFFSET_EN: wdata = 32'h0;
        TRIAL_ACCUM_MID: wdata = 32'h3;
        TRIAL_ACCUM_EOF: wdata = 32'h1;
        TRIAL_STATUS_MARKER, TRIAL_STATUS_UNALIGNED, TRIAL_STATUS_LATE: begin
          addr = ADDR_STATUS;
          wdata = 32'hF;
          if (t >= TRIALS) wdata = 32'(rand_range(0, 15)) | ((kind == TRIAL_STATUS_MARKER) ? 32'h8 : ((kind == TRIAL_STATUS_LATE) ? 32'h4 : 32'h1));
        end
        default: ;
      endcase
      if (clk_edges >= post_edge[t]) fail($sformatf("trial %0d: core edge %0d passed before its write was posted", t, post_edge[t]));
      while (clk_edges < post_edge[t]) @(posedge clk);
      aimed_ticket = apb_post(addr, 1, wdata);
      aimed_edge = edge_e[t];
      while (completed <= aimed_ticket) @(negedge pclk);
      note($sformatf("trial %0d: write 0x%0h to 0x%04h at edge %0d, %0d edges after beat %0d of frame %0d",
                     t, wdata, addr, edge_e[t], lead[t], position[t], t + 2));
      read_reg(ADDR_STATUS, value);
      read_reg(ADDR_CTRL, value);
      read_reg(ADDR_OFFSET + 14'(4 * rand_range(0, 31)), value);

      // Clear OFFSET_LATE so that the next trial shows whether its in_sof beat sets it
      if (kind == TRIAL_STATUS_LATE) begin
        repeat (3) @(negedge pclk);
        write_reg(ADDR_STATUS, 32'h4);
      end
    end
    wait_drained();
    wait_clk(BLANK_SAFE);
    read_registers();
  endtask

  // Put non-default values in the core registers
  task automatic set_configuration();
    pause_traffic();
    write_reg(ADDR_THRESHOLD, {16'b0, 8'($urandom % 64), 8'($urandom % 64)});
    write_reg(ADDR_TOLERANCE, $urandom % 512);
    write_reg(ADDR_CTRL, $urandom % 4);
    traffic_pause = 0;
  endtask

  // Quiet the background master around a reset
  task automatic hold_background();
    background_pause = 1;
    while (master != M_IDLE || request_q.size() > 0) @(negedge pclk);
  endtask

  function automatic string reset_name(bit core, bit apb);
    if (core && apb) return "both";
    if (core) return "core";
    return "APB";
  endfunction

  // Reset in mid-traffic, then an access in the first pclk cycle after it
  task automatic reset_episode(bit core, bit apb, real skew, bit during_access);
    result_t outcome;
    string verdict;
    logic [31:0] value;
    int word;
    if (!during_access) hold_background();
    align_release();

    // Offer a beat through the core reset so that the first edge with in_ready high takes it
    if (core) gap_skip = 1;
    if (skew == 0.0) begin
      pulse(core, apb, RESET_MIN);
    end else begin
      fork
        begin
          if (skew < 0.0) #(-skew);
          pulse(1, 0, RESET_MIN);
        end
        begin
          if (skew > 0.0) #(skew);
          pulse(0, 1, RESET_MIN);
        end
      join
    end
    apb_access(ADDR_STATUS, 0, 0, outcome);
    verdict = "served";
    if (outcome.slverr) verdict = "refused";
    note($sformatf("%s reset done, first access %s", reset_name(core, apb), verdict));
    background_pause = 0;
    word = background_word;
    apb_access(cal_addr(word / COLUMNS, word % COLUMNS), 0, 0, outcome);
    if (core) check_defaults();
    gap_skip = 0;
  endtask

  task automatic run_reset_core();
    result_t outcome;
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    fork
      traffic_loop(3, 1);
      background_loop(1);
    join_none
    for (int i = 0; i < 6; i++) begin
      set_configuration();
      wait_clk(rand_range(300, 1500));
      reset_episode(1, 0, 0.0, i % 2);
    end

    // Refuse accesses while the core is held in reset
    hold_background();
    fork
      pulse(1, 0, RESET_MIN + 100.0);
      begin
        #(100.013);
        apb_access(ADDR_CTRL, 1, 0, outcome);
        apb_access(ADDR_TOLERANCE, 0, 0, outcome);
        if (!outcome.slverr) fail("access during a core reset was served");
      end
    join
    background_pause = 0;
    wait_clk(200);
    check_defaults();
    background_stop = 1;
    traffic_stop = 1;
    wait_drained();
    read_calibration();
    check_first_edge_beats();
  endtask

  task automatic run_reset_apb();
    result_t outcome;
    int ticket;
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    fork
      traffic_loop(3, 1);
      background_loop(1);
    join_none
    for (int i = 0; i < 6; i++) begin
      wait_clk(rand_range(300, 1500));
      reset_episode(0, 1, 0.0, i % 2);
    end

    // An access held through the reset completes after it
    hold_background();
    fork
      pulse(0, 1, RESET_MIN + 40.0);
      begin
        #(50.013);
        apb_access(ADDR_FRAMES, 0, 0, outcome, 1);
        if (outcome.slverr) fail("access held through an APB reset was refused");
      end
    join
    background_pause = 0;
    wait_clk(200);
    background_stop = 1;
    traffic_stop = 1;
    wait_drained();
    read_calibration();
  endtask

  task automatic run_reset_both();
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    fork
      traffic_loop(2, 1);
      background_loop(1);
    join_none
    for (int i = 0; i < 8; i++) begin
      set_configuration();
      wait_clk(rand_range(50, 3000));
      if (i % 2 == 0) reset_episode(1, 1, 0.0, 1);
      else reset_episode(1, 1, rand_ns(-50.0, 50.0) + 0.0071, 1);
    end

    // Bypass the reset synchronizers with scan_mode
    for (int i = 0; i < 3; i++) begin
      set_configuration();
      wait_clk(rand_range(50, 2000));
      set_bypass(1);
      reset_episode(i != 1, i != 0, 0.0, 1);
      wait_clk(20);
      set_bypass(0);
    end
    background_stop = 1;
    traffic_stop = 1;
    wait_drained();
    read_calibration();
    check_first_edge_beats();
  endtask

  task automatic set_bypass(bit on);
    @(negedge clk);
    scan_mode = on;
    foreach (cands[i]) cands[i].bypass = on;
    note($sformatf("scan_mode %0b", on));
  endtask

  // Sweep the start of a reset across one APB access
  task automatic run_reset_sweep();
    result_t outcome;
    real duration;
    int steps = 0;
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    apb_access(cal_addr(0, 7), 1, 32'h1234_5678, outcome);
    duration = outcome.duration;
    note($sformatf("calibration write takes %0.1f ns", duration));
    for (int kind = 0; kind < 3; kind++) begin
      for (int access = 0; access < 3; access++) begin
        for (real offset = 0.0; offset < duration + 20.0; offset += 2.93) begin
          int p = $urandom % 2;
          int k = $urandom % COLUMNS;
          logic [13:0] addr = (access == 2) ? ADDR_CTRL : cal_addr(p, k);
          logic [31:0] data = (access == 2) ? 32'(rand_range(0, 2)) : $urandom;
          fork
            apb_access(addr, access != 1, data, outcome);
            begin
              @(setup_driven);
              #(offset + 0.0013);
              pulse(kind != 1, kind != 0, RESET_MIN);
            end
          join
          #(200.0);
          apb_access(addr, 0, 0, outcome);
          steps++;
        end
      end
      note($sformatf("sweep of %s reset done", reset_name(kind != 1, kind != 0)));
    end
    note($sformatf("%0d reset positions", steps));
    check_defaults();
  endtask

  // Apply resets shorter than the minimum, check for hangs, then for writes that must not take effect
  task automatic run_reset_short();
    int words [$];
    result_t outcome;
    gen.style = STYLE_RANDOM;
    load_calibration(STYLE_RANDOM);
    fork
      traffic_loop(3, 1);
    join_none
    wait_clk(400);
    model_on = 0;
    apb_checking = 0;
    fork
      begin
        while (!background_stop) begin
          int p = $urandom % 2;
          int k = $urandom % 64;
          words.push_back(p * COLUMNS + k);
          apb_access(cal_addr(p, k), $urandom % 2, $urandom, outcome);
          apb_access(pick_register(), 0, 0, outcome);
        end
      end
    join_none
    for (int i = 0; i < 40; i++) begin
      int kind = $urandom % 3;
      #(rand_ns(60.0, 600.0) + 0.0017);
      pulse(kind != 1, kind != 0, rand_ns(0.2, RESET_MIN - 5.0));
    end
    note("short resets done");
    #(2000.0);
    background_stop = 1;
    while (master != M_IDLE || request_q.size() > 0) @(negedge pclk);
    short_reset_answer_sweep();
    traffic_stop = 1;
    gen.beat_q.delete();
    have_item = 0;

    // Recover with full resets and check again
    foreach (words[i]) gen.cal_image_known[words[i] / COLUMNS][words[i] % COLUMNS] = 0;
    start_model();
    apb_checking = 0;
    #(10.013);
    pulse(1, 1, RESET_MIN);
    repeat (8) @(posedge pclk);
    apb_checking = 1;
    foreach (words[i]) write_reg(cal_addr(words[i] / COLUMNS, words[i] % COLUMNS), gen.cal_image[words[i] / COLUMNS][words[i] % COLUMNS]);
    gen.push_frame(3, 5);
    wait_drained();
    read_registers();

    // Sweep the start of a write across the end of a short core reset
    for (int i = 0; i < 5; i++) begin
      real offset = 30.0 + 2.5 * i - rand_ns(0.0, 0.5);
      short_reset_calibration(offset);
      short_reset_register((i % 2) ? ADDR_CTRL : ADDR_THRESHOLD, offset);
    end
    note("writes inside short core resets done");
  endtask

  // Cut a calibration read with a presetn pulse shorter than the minimum, stepped across the read's answer,
  // and start a write as soon as the front end has reset. The write may then take the acknowledge that the
  // core raised for the read, and must still end with apb_rdata 0.
  task automatic short_reset_answer_sweep();
    result_t outcome;
    int read_ticket;
    int write_ticket;
    int cut = 0;
    for (int i = 0; i < 26; i++) begin
      real offset = 8.0 + 2.9 * i + rand_ns(0.0, 0.5);
      repeat (6) @(negedge pclk);
      read_ticket = apb_post(cal_addr($urandom % 2, $urandom % COLUMNS), 0, 0, 0, 1);
      write_ticket = apb_post(ADDR_TOLERANCE, 1, 32'(rand_range(1, 32'hFFFF)), 1);
      @(setup_driven);
      #(0.5 * PCLK_PERIOD + offset + 0.0013);
      presetn = 0;
      #(rand_ns(0.2, 4.0));
      presetn = 1;
      apb_wait(read_ticket, outcome);
      if (outcome.aborted) cut++;
      apb_wait(write_ticket, outcome);
    end
    note($sformatf("short APB resets across a read answer done, %0d reads cut", cut));
  endtask

  // Write with the setup cycle ending offset ns after rst_n falls, in a core reset shorter than the minimum
  task automatic write_in_short_reset(logic [13:0] addr, logic [31:0] wdata, real offset);
    result_t outcome;
    real width = offset + rand_ns(0.5, 3.5);
    while (master != M_IDLE || request_q.size() > 0) @(negedge pclk);
    repeat (10) @(negedge pclk);

    // Release rst_n just after the setup cycle ends. The request is high only
    // briefly, and this is the timing in which the core leaves reset while it is still high.
    fork
      begin
        #(2.5 * PCLK_PERIOD - offset + 0.0013);
        pulse(1, 0, width);
      end
      begin
        @(negedge pclk);
        #(1.0);
        apb_access(addr, 1, wdata, outcome);
      end
    join
    if (!outcome.slverr)
      fail($sformatf("write to 0x%04h with its setup ending %0.1f ns into a %0.1f ns core reset ended without apb_slverr",
                     addr, offset, width));
    note($sformatf("write to 0x%04h with its setup ending %0.1f ns into a %0.1f ns core reset refused", addr, offset, width));
    repeat (8) @(posedge pclk);
  endtask

  // Check that a calibration write inside a short core reset left the word unchanged
  task automatic short_reset_calibration(real offset);
    int p = $urandom % 2;
    int k = $urandom % COLUMNS;
    logic [31:0] value;
    write_in_short_reset(cal_addr(p, k), ~gen.cal_image[p][k], offset);

    // Apply a full core reset, which keeps the calibration memories
    #(7.013);
    pulse(1, 0, RESET_MIN + 20.0);
    repeat (8) @(posedge pclk);
    read_reg(cal_addr(p, k), value);
    if (value != gen.cal_image[p][k])
      fail($sformatf("calibration word %0d of projector %0d reads 0x%08h after a write inside a short core reset, expected 0x%08h",
                     k, p, value, gen.cal_image[p][k]));
  endtask

  // Check that a register write inside a short core reset had no effect
  task automatic short_reset_register(logic [13:0] addr, real offset);
    logic [31:0] previous = (addr == ADDR_CTRL) ? 32'h1 : 32'(rand_range(1, 32'h7FFF));
    logic [31:0] written = (addr == ADDR_CTRL) ? 32'(2 * ($urandom % 2)) : (previous | 32'h8000);
    logic [31:0] value;
    write_reg(addr, previous);
    write_in_short_reset(addr, written, offset);

    // Read before a full reset, which would restore the default
    read_reg(addr, value);
    if (value == written)
      fail($sformatf("register 0x%04h reads 0x%08h, written inside a short core reset", addr, value));
  endtask

  task automatic run_test();
    case (test)
      "workload": run_workload();
      "stalls": run_stalls();
      "calibration": run_calibration();
      "offsets": run_offsets();
      "short_frames": run_short_frames();
      "arithmetic": run_arithmetic();
      "malformed": run_malformed();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_apb": run_reset_apb();
      "reset_both": run_reset_both();
      "reset_sweep": run_reset_sweep();
      "reset_short": run_reset_short();
      default: fail($sformatf("unknown test %s", test));
    endcase
  endtask

  // Start the next test of a list from both resets, as a run of its own would
  task automatic next_test(string name);
    wait_drained();
    while (master != M_IDLE || request_q.size() > 0) @(negedge pclk);
    test = name;
    pulse(1, 1, RESET_MIN + 20.0);
    repeat (8) @(posedge pclk);
    note("out of reset");
  endtask

  // Main

  string tests [$];

  initial begin
    string list;
    int start;
    if (!$value$plusargs("test=%s", list)) list = "workload";

    // Split a comma-separated list of tests
    start = 0;
    for (int i = 0; i <= list.len(); i++) begin
      if (i == list.len() || list[i] == ",") begin
        tests.push_back(list.substr(start, i - 1));
        start = i + 1;
      end
    end
    test = tests[0];
    if (!$value$plusargs("seed=%d", seed)) seed = 1;
    trace = $test$plusargs("trace");
    full_frame = $test$plusargs("full_frame");
    if (!$value$plusargs("period_ns=%f", period_ns)) period_ns = 7.3;
    void'($urandom(seed));
    for (int i = 0; i < test.len(); i++) void'($urandom);

    // Quiet start
    scan_en = 0;
    scan_mode = 0;
    scan_in = '0;
    drive_beat('0, 0);
    drive_idle();
    model_on = 0;
    apb_checking = 0;
    apb_live = 0;
    waits_checked = 0;
    refusals_checked = 0;
    timed_writes = 0;
    latency_seen = -1;
    last_done_edge = -1000;
    prev_answered = 0;
    apb_cut = 0;
    apb_fall_edges = 1000;
    core_fall_edge = -1000;
    core_fall_time = -1.0e9;
    gap_skip = 0;
    ready_low_run = 0;
    first_edge_beats = 0;
    sof_seen = 0;
    last_sof_edge = -1;
    last_eof_edge = -1;
    sof_blank = '{-1, -1};
    aimed_ticket = -1;
    gen = new();
    gen.laser_pct = 30;
    gen.sat_pct = 4;
    gen.gen_threshold = '{0, 0};
    for (int p = 0; p < 2; p++) begin
      for (int k = 0; k < COLUMNS; k++) begin
        gen.stored_coarse[p][k] = '0;
        gen.planned[p][k] = $urandom & 32'h3FFFF;
        gen.cal_image[p][k] = '0;
        gen.cal_image_known[p][k] = 0;
      end
    end

    note($sformatf("start, clk period %0.2f ns, seed %0d", period_ns, seed));
    start_model();
    started = 1;
    initial_reset();

    foreach (tests[i]) begin
      if (i > 0) next_test(tests[i]);
      run_test();
    end

    note($sformatf("%0d beats in, %0d beats out, %0d APB accesses", accepted_beats, out_beats, completed));
    note($sformatf("%0d pixels used, %0d fused, %0d in conflict, %0d at full scale", used_pixels, fused_pixels, conflict_pixels, clipped_pixels));
    note($sformatf("%0d accesses held to their wait states, %0d refusals in one wait state, %0d register writes timed to their ACCESS cycle",
                   waits_checked, refusals_checked, timed_writes));
    $display("BENCH PASS");
    $finish;
  end

  // Watchdog
  initial begin
    wait (started);
    if (!$value$plusargs("limit_us=%f", limit_us)) begin
      limit_us = 0.0;
      foreach (tests[i]) limit_us += (tests[i] == "calibration") ? 2500.0 : (full_frame ? 12000.0 : 1500.0);
    end
    #(limit_us * 1000.0);
    fail($sformatf("watchdog: run still going after %0.0f us", limit_us));
  end

endmodule
