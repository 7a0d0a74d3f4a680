// HFU reference model
package hfu_model_pkg;

  // Build for another lane count with HFU_LANES
`ifdef HFU_LANES
  localparam int LANES = `HFU_LANES;
`else
  localparam int LANES = 4;
`endif
  localparam int BEATS = 1024 / LANES;
  localparam int COLUMNS = 1024;
  localparam int REGIONS = 16;
  localparam int LATENCY = 12;
  localparam int BLANK_SAFE = 768;

  // The shadow set is ready 626 edges after its in_eof beat is accepted, and an in_sof beat reaches offset
  // selection 4 edges after its own acceptance
  localparam int SHADOW_READY = 626;
  localparam int SOF_TO_SELECT = 4;

  localparam logic [13:0] ADDR_CTRL = 14'h2000;
  localparam logic [13:0] ADDR_THRESHOLD = 14'h2004;
  localparam logic [13:0] ADDR_TOLERANCE = 14'h2008;
  localparam logic [13:0] ADDR_STATUS = 14'h200C;
  localparam logic [13:0] ADDR_FRAMES = 14'h2010;
  localparam logic [13:0] ADDR_OFFSET = 14'h2100;

  localparam int STATUS_UNALIGNED = 0;
  localparam int STATUS_FRAME_LONG = 1;
  localparam int STATUS_OFFSET_LATE = 2;
  localparam int STATUS_MARKER = 3;

  typedef enum int {KIND_CAL, KIND_CTRL, KIND_THRESHOLD, KIND_TOLERANCE, KIND_STATUS, KIND_FRAMES, KIND_OFFSET, KIND_UNMAPPED} reg_kind_e;

  // Zones of an APB access against the core reset flag
  typedef enum int {ZONE_NORMAL, ZONE_FREE, ZONE_FLAGGED} zone_e;

  typedef enum int {ST_UNKNOWN, ST_RUN, ST_ENTER, ST_HELD, ST_EXIT} reset_state_e;

  // North beat, indexed [projector][lane]
  typedef struct packed {
    logic sol;
    logic sof;
    logic eof;
    logic [1:0][LANES-1:0][7:0] coarse;
    logic [1:0][LANES-1:0][7:0] mid;
    logic [1:0][LANES-1:0][11:0] fine;
    logic [1:0][LANES-1:0][7:0] modulation;
    logic [1:0][LANES-1:0] sat;
    logic [LANES-1:0][15:0] laser;
    logic [LANES-1:0] laser_valid;
  } beat_t;

  // South pins
  typedef struct packed {
    logic valid;
    logic sol;
    logic sof;
    logic eof;
    logic [LANES-1:0][15:0] height;
    logic [LANES-1:0][1:0] used;
    logic [LANES-1:0] conflict;
  } south_t;

  // Configuration that a write in mid-line may change for beats in flight
  typedef struct packed {
    logic [1:0][7:0] threshold;
    logic [15:0] tolerance;
    logic offset_en;
  } config_t;

  // Per-beat results that do not depend on config_t
  typedef struct packed {
    logic sol;
    logic sof;
    logic eof;
    logic [1:0][LANES-1:0][15:0] height;
    logic [1:0][LANES-1:0] base_valid;
    logic [1:0][LANES-1:0][7:0] modulation;
    logic [1:0][15:0] offset;
    logic [1:0][LANES-1:0] accumulable;
  } context_t;

  typedef struct {
    longint accept_edge;
    context_t ctx;
    south_t primary;
    south_t alternate;
  } flight_t;

  typedef struct packed {
    logic [3:0] status;
    logic [15:0] frames;
    logic offset_en;
    logic accum_en;
    logic [15:0] threshold;
    logic [15:0] tolerance;
    logic [1:0][REGIONS-1:0][15:0] active;
  } snapshot_t;

  typedef struct {
    int id;
    int word;
    bit write;
    logic [31:0] wdata;
    bit optional;
  } cal_access_t;

  // Residuals of one accepted beat on their way to the region sums
  typedef struct packed {
    longint accept_edge;
    logic sof_start;
    logic eof_close;
    logic [3:0] region;
    logic [1:0][LANES-1:0] add;
    logic [1:0][LANES-1:0][16:0] residual;
  } commit_t;

  // A beat adds its residuals under the ACCUM_EN value in force this many edges after its acceptance
  localparam int COMMIT_DELAY = 8;

  // Decode a register address
  function automatic reg_kind_e decode(logic [13:0] addr);
    logic [13:0] word_addr = {addr[13:2], 2'b00};
    if (!addr[13]) return KIND_CAL;
    if (word_addr == ADDR_CTRL) return KIND_CTRL;
    if (word_addr == ADDR_THRESHOLD) return KIND_THRESHOLD;
    if (word_addr == ADDR_TOLERANCE) return KIND_TOLERANCE;
    if (word_addr == ADDR_STATUS) return KIND_STATUS;
    if (word_addr == ADDR_FRAMES) return KIND_FRAMES;
    if (word_addr >= ADDR_OFFSET && word_addr < ADDR_OFFSET + 14'h80) return KIND_OFFSET;
    return KIND_UNMAPPED;
  endfunction

  function automatic string direction(bit write);
    if (write) return "write";
    return "read";
  endfunction

  function automatic int cal_word_index(logic [13:0] addr);
    return int'(addr[12:2]);
  endfunction

  function automatic int sat16(longint value);
    if (value > 32767) return 32767;
    if (value < -32768) return -32768;
    return int'(value);
  endfunction

  // Unwrap and scale one pixel of one projector
  function automatic void pixel_height(input logic [7:0] coarse, input logic [7:0] mid, input logic [11:0] fine,
                                       input logic [31:0] word, output int height, output bit clipped);
    int km;
    int pm;
    int kf;
    int phase;
    int diff;
    int bias;
    longint product;
    longint scaled;

    km = ((8 * int'(coarse) - int'(mid) + 128) >>> 8) & 7;
    pm = km * 256 + int'(mid);
    bias = int'(signed'(word[31:30]));
    kf = ((((128 * pm) - int'(fine) + 2048) >>> 12) + bias) & 63;
    phase = kf * 4096 + int'(fine);

    diff = (phase - int'(word[17:0])) & 32'h3FFFF;
    if (diff >= 131072) diff = diff - 262144;

    product = longint'(diff) * longint'(word[29:18]);
    scaled = (product + ((diff >= 0) ? 512 : 511)) >>> 10;
    height = sat16(scaled);
    clipped = (longint'(height) != scaled);
  endfunction

  // Fuse the two projectors of every lane
  function automatic south_t fuse(context_t ctx, config_t cfg);
    south_t result;
    result = '0;
    result.valid = 1'b1;
    result.sol = ctx.sol;
    result.sof = ctx.sof;
    result.eof = ctx.eof;
    for (int l = 0; l < LANES; l++) begin
      int shifted [2];
      bit valid [2];
      for (int p = 0; p < 2; p++) begin
        int offset;
        valid[p] = ctx.base_valid[p][l] && (ctx.modulation[p][l] >= cfg.threshold[p]);
        offset = cfg.offset_en ? int'(signed'(ctx.offset[p])) : 0;
        shifted[p] = sat16(longint'(int'(signed'(ctx.height[p][l]))) + offset);
      end
      if (valid[0] && valid[1]) begin
        int sum = shifted[0] + shifted[1];
        int spread = shifted[0] - shifted[1];
        if (spread < 0) spread = -spread;
        result.height[l] = 16'((sum + 1) >>> 1);
        result.conflict[l] = (spread > int'(cfg.tolerance));
      end else if (valid[0]) begin
        result.height[l] = 16'(shifted[0]);
      end else if (valid[1]) begin
        result.height[l] = 16'(shifted[1]);
      end
      result.used[l] = {valid[1], valid[0]};
    end
    return result;
  endfunction

  // Region offset from a residual sum, ties away from zero
  function automatic int region_mean(longint sum, int count);
    longint magnitude;
    longint quotient;
    magnitude = (sum < 0) ? -sum : sum;
    quotient = (2 * magnitude + count) / (2 * longint'(count));
    if (sum < 0) quotient = -quotient;
    return sat16(quotient);
  endfunction

  // The bench keeps one object for each outcome that the specification leaves
  // free and drops every object that the pins contradict.
  class hfu_model;

    // Tracking
    bit known;
    reset_state_e rstate;
    int rcount;
    int reset_choice;
    bit bypass;
    int since_rise;
    string reason;

    // Beat control
    int counter;
    bit synced;
    bit lb_valid;
    bit line_ok;
    bit frame_open;
    bit frame_long;
    int line_count;
    longint last_accept_edge;

    // Memories
    logic [7:0] line_buffer [2][COLUMNS];
    logic [31:0] calibration [2][COLUMNS];
    bit cal_known [2][COLUMNS];

    // Registers
    config_t cfg;
    bit accum_en;
    logic [3:0] status;
    logic [15:0] frames;

    // Offsets and divider
    logic [15:0] active [2][REGIONS];
    logic [15:0] shadow [2][REGIONS];
    logic [15:0] result [2][REGIONS];
    bit shadow_ready;
    bit pending;
    longint eof_edge;

    // Accumulator
    longint sum [2][REGIONS];
    int count [2][REGIONS];
    commit_t commit_q [$];

    // Accept edge of the last beat that raised each status event
    longint event_edge [4];
    longint late_edge;
    logic late_before;

    // Pipeline and south registers
    flight_t flight [$];
    south_t out_q;
    south_t out_alt;
    longint out_accept_edge;
    bit ready_q;

    // Register access from APB
    cal_access_t cal_queue [$];
    bit acc_active;
    int acc_id;
    longint acc_edge;
    bit acc_applied;
    bit acc_void;
    int applied_ids [$];
    logic [13:0] acc_addr;
    bit acc_write;
    logic [31:0] acc_wdata;
    longint acc_start_edge;
    bit acc_stalled;
    logic [31:0] acc_cal_rdata;
    bit acc_cal_known;
    logic [31:0] acc_read_set [$];
    bit alt_on;
    config_t alt_cfg;
    snapshot_t history [8];
    int history_ptr;

    function new();
      known = 0;
      rstate = ST_UNKNOWN;
      rcount = 0;
      reset_choice = 0;
      bypass = 0;
      since_rise = 1000;
      reason = "";
      acc_active = 0;
      acc_id = -1;
      acc_edge = -1;
      acc_applied = 0;
      acc_void = 0;
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < COLUMNS; k++) begin
          calibration[p][k] = '0;
          cal_known[p][k] = 0;
        end
      end
      clear_core();
      known = 0;
    endfunction

    function hfu_model clone();
      hfu_model copy = new this;
      return copy;
    endfunction

    // Reset all core state but the calibration memories
    function void clear_core();
      counter = 0;
      synced = 0;
      lb_valid = 0;
      line_ok = 0;
      frame_open = 0;
      frame_long = 0;
      line_count = 0;
      last_accept_edge = -1000;
      for (int p = 0; p < 2; p++) begin
        for (int k = 0; k < COLUMNS; k++) line_buffer[p][k] = '0;
        for (int g = 0; g < REGIONS; g++) begin
          active[p][g] = '0;
          shadow[p][g] = '0;
          result[p][g] = '0;
          sum[p][g] = 0;
          count[p][g] = 0;
        end
      end
      cfg.threshold = '0;
      cfg.tolerance = 16'h0040;
      cfg.offset_en = 1'b1;
      accum_en = 1'b1;
      status = '0;
      frames = '0;
      shadow_ready = 0;
      pending = 0;
      eof_edge = 0;
      flight.delete();
      commit_q.delete();
      for (int b = 0; b < 4; b++) event_edge[b] = -1000;
      late_edge = -1000;
      late_before = 0;
      out_q = '0;
      out_alt = '0;
      ready_q = 0;
      alt_on = 0;
      for (int i = 0; i < 8; i++) history[i] = snapshot();
      history_ptr = 0;
      known = 1;
    endfunction

    // Load calibration words written before this model started
    function void preload(logic [31:0] image [2][COLUMNS], bit image_known [2][COLUMNS]);
      calibration = image;
      cal_known = image_known;
    endfunction

    function snapshot_t snapshot();
      snapshot_t s;
      s.status = status;
      s.frames = frames;
      s.offset_en = cfg.offset_en;
      s.accum_en = accum_en;
      s.threshold = cfg.threshold;
      s.tolerance = cfg.tolerance;
      for (int p = 0; p < 2; p++) begin
        for (int g = 0; g < REGIONS; g++) s.active[p][g] = active[p][g];
      end
      return s;
    endfunction

    // Register value as read over APB
    function logic [31:0] register_value(snapshot_t s, logic [13:0] addr);
      int index;
      case (decode(addr))
        KIND_CTRL: return {30'b0, s.accum_en, s.offset_en};
        KIND_THRESHOLD: return {16'b0, s.threshold};
        KIND_TOLERANCE: return {16'b0, s.tolerance};
        KIND_STATUS: return {28'b0, s.status};
        KIND_FRAMES: return {16'b0, s.frames};
        KIND_OFFSET: begin
          index = int'(addr[6:2]);
          return {{16{s.active[index / 16][index % 16][15]}}, s.active[index / 16][index % 16]};
        end
        default: return '0;
      endcase
    endfunction

    // Compare the south pins with the prediction
    function bit check_south(south_t seen, longint n);
      if (!known) return 1;
      if (seen == out_q) begin
        out_alt = out_q;
        return 1;
      end
      if (seen == out_alt) begin
        out_q = out_alt;
        return 1;
      end
      reason = $sformatf("edge %0d: %s", n, describe(out_q, seen));
      return 0;
    endfunction

    function string describe(south_t expected, south_t seen);
      if (expected.valid != seen.valid) return $sformatf("out_valid expected %0b seen %0b", expected.valid, seen.valid);
      if (expected.sol != seen.sol) return $sformatf("out_sol expected %0b seen %0b", expected.sol, seen.sol);
      if (expected.sof != seen.sof) return $sformatf("out_sof expected %0b seen %0b", expected.sof, seen.sof);
      if (expected.eof != seen.eof) return $sformatf("out_eof expected %0b seen %0b", expected.eof, seen.eof);
      for (int l = 0; l < LANES; l++) begin
        if (expected.used[l] != seen.used[l])
          return $sformatf("out_used lane %0d expected %b seen %b (valid %0b)", l, expected.used[l], seen.used[l], expected.valid);
        if (expected.height[l] != seen.height[l])
          return $sformatf("out_height lane %0d expected %0d seen %0d (valid %0b)", l,
                           signed'(expected.height[l]), signed'(seen.height[l]), expected.valid);
        if (expected.conflict[l] != seen.conflict[l])
          return $sformatf("out_conflict lane %0d expected %0b seen %0b (valid %0b)", l, expected.conflict[l], seen.conflict[l], expected.valid);
      end
      return "south pins differ";
    endfunction

    // Split on an in_ready stall, once for each calibration access that may own it
    function void stall_options(longint n, ref hfu_model options [$]);
      for (int i = 0; i < cal_queue.size(); i++) begin
        hfu_model option = clone();
        for (int j = 0; j < i; j++) void'(option.cal_queue.pop_front());
        option.perform_calibration(option.cal_queue.pop_front());
        options.push_back(option);
        if (!cal_queue[i].optional) break;
      end
      if (options.size() == 0) reason = $sformatf("edge %0d: in_ready low without a calibration access", n);
      if (options.size() == 0 && since_rise < 8)
        reason = $sformatf("edge %0d: in_ready still low at edge %0d after rst_n rose", n, since_rise + 1);
    endfunction

    function void perform_calibration(cal_access_t access);
      int p = access.word / COLUMNS;
      int k = access.word % COLUMNS;
      if (access.write) begin
        calibration[p][k] = access.wdata;
        cal_known[p][k] = 1;
      end
      if (acc_active && access.id == acc_id) begin
        acc_stalled = 1;
        acc_cal_rdata = calibration[p][k];
        acc_cal_known = cal_known[p][k];
      end
    endfunction

    // Report a free outcome (1 reset timing, 0 none)
    function int fork_needed(bit fell, bit rose);
      if (!known) return 0;
      if ((rstate == ST_ENTER || rstate == ST_EXIT) && !bypass && !fell && !rose && rcount + 1 == 3 && reset_choice == 0) return 1;
      return 0;
    endfunction

    function void choose(int kind, bit second);
      if (kind == 1) reset_choice = second ? 3 : 2;
    endfunction

    // Advance over clock edge n
    function void step(longint n, bit fell, bit rose, bit accept, beat_t beat, ref hfu_model extra [$]);
      bit normal_edge;
      bit clear_edge;
      cal_access_t lost [$];

      normal_edge = 0;
      clear_edge = 0;

      // Follow the reset synchronizer
      if (fell && rose) begin
        known = 0;
        rstate = ST_ENTER;
        rcount = 0;
      end else if (fell) begin
        case (rstate)
          ST_RUN: begin
            rstate = ST_ENTER;
            rcount = 0;
            reset_choice = 0;
          end
          ST_EXIT: rstate = ST_HELD;
          ST_HELD: ;
          default: begin
            if (rstate == ST_ENTER) known = 0;
            rstate = ST_ENTER;
            rcount = 0;
            reset_choice = 0;
          end
        endcase
      end else if (rose) begin
        since_rise = 0;
        case (rstate)
          ST_HELD: begin
            rstate = ST_EXIT;
            rcount = 0;
            reset_choice = 0;
          end
          ST_ENTER: begin
            known = 0;
            rstate = ST_UNKNOWN;
          end
          default: ;
        endcase
      end

      if (since_rise < 1000) since_rise++;
      case (rstate)
        ST_RUN: normal_edge = 1;
        ST_UNKNOWN: normal_edge = 1;
        ST_ENTER: begin
          rcount++;
          if (rcount >= 4 || (rcount == 3 && reset_choice == 2) || bypass) clear_edge = 1;
          else normal_edge = 1;
        end
        ST_HELD: ;
        ST_EXIT: begin
          rcount++;
          if (rcount >= 4 || (rcount == 3 && reset_choice == 2) || bypass) begin
            rstate = ST_RUN;
            normal_edge = 1;
          end
        end
      endcase

      if (clear_edge) begin
        lost = cal_queue;
        cal_queue.delete();
        clear_core();
        rstate = ST_HELD;

        // The access may still reach the core again after the reset
        if (!acc_applied) acc_edge = -1;
        foreach (lost[i]) begin
          if (acc_active && !acc_void && lost[i].id == acc_id) begin
            cal_access_t again = lost[i];
            again.optional = 1;
            cal_queue.push_back(again);
            break;
          end
        end
      end else if (normal_edge) begin
        commit_beats(n);
        if (accept && known) take_beat(n, beat, extra);

        // Apply a register write at the end of its ACCESS cycle
        if (known && acc_active && acc_write && !acc_applied && acc_edge == n) begin
          write_at_edge(decode(acc_addr), acc_wdata, n);
          acc_applied = 1;
        end
        if (flight.size() > 0 && flight[0].accept_edge + LATENCY - 1 == n) begin
          flight_t head = flight.pop_front();
          out_q = head.primary;
          out_alt = head.alternate;
          out_accept_edge = head.accept_edge;
        end else begin
          out_q.valid = 0;
          out_q.sol = 0;
          out_q.sof = 0;
          out_q.eof = 0;
          out_alt.valid = 0;
          out_alt.sol = 0;
          out_alt.sof = 0;
          out_alt.eof = 0;
        end
        ready_q = 1;
      end else begin
        ready_q = 0;
      end

      // Collect register values seen by a read in progress
      history[history_ptr] = snapshot();
      history_ptr = (history_ptr + 1) % 8;
      if (acc_active && !acc_write && decode(acc_addr) != KIND_CAL) add_read_value(register_value(snapshot(), acc_addr));
      if (lost.size() > 0) split_lost_writes(lost, extra);
    endfunction

    // Split on every calibration write that a core reset may have cut short
    function void split_lost_writes(cal_access_t lost [$], ref hfu_model extra [$]);
      hfu_model variants [$];
      variants.push_back(this);
      foreach (lost[i]) begin
        int p = lost[i].word / COLUMNS;
        int k = lost[i].word % COLUMNS;
        int count_now = variants.size();
        if (!lost[i].write) continue;
        for (int v = 0; v < count_now; v++) begin
          if (variants[v].calibration[p][k] !== lost[i].wdata || !variants[v].cal_known[p][k]) begin
            hfu_model other = variants[v].clone();
            other.calibration[p][k] = lost[i].wdata;
            other.cal_known[p][k] = 1;
            other.applied_ids.push_back(lost[i].id);
            variants.push_back(other);
          end
        end
      end
      for (int v = 1; v < variants.size(); v++) extra.push_back(variants[v]);
    endfunction

    // Accept one beat at edge n
    function void take_beat(longint n, beat_t beat, ref hfu_model extra [$]);
      int c;
      int region;
      bit aligned;
      bit coarse_available;
      bit sof_start;
      bit in_frame;
      bit eof_close;
      context_t ctx;
      flight_t entry;
      commit_t commit;

      c = counter;
      region = (c * LANES) / 64;
      aligned = (beat.sol && c == 0) || (!beat.sol && synced && c != 0);
      coarse_available = lb_valid;
      last_accept_edge = n;

      // Column counter and alignment
      if (beat.sol) counter = 1;
      else if (synced && aligned) counter = (c + 1) % BEATS;
      else counter = 0;
      synced = beat.sol ? 1'b1 : (aligned ? synced : 1'b0);

      if (!aligned) begin
        lb_valid = 0;
        line_ok = 0;
        status[STATUS_UNALIGNED] = 1;
        event_edge[STATUS_UNALIGNED] = n;
      end else begin
        if (beat.sol) line_ok = 1;
        if (c == BEATS - 1 && line_ok && !beat.eof) lb_valid = 1;
      end
      if (beat.eof) lb_valid = 0;

      // Frame state
      sof_start = 0;
      if (beat.sof) begin
        if (frame_open) begin
          status[STATUS_MARKER] = 1;
          event_edge[STATUS_MARKER] = n;
        end
        frame_open = 1;
        frame_long = 0;
        line_count = 0;
        sof_start = 1;
      end
      if (frame_open && beat.sol) begin
        line_count = (line_count + 1) % 8192;
        if (line_count == 4097) begin
          frame_long = 1;
          status[STATUS_FRAME_LONG] = 1;
          event_edge[STATUS_FRAME_LONG] = n;
        end
      end
      in_frame = frame_open && !frame_long;
      eof_close = 0;
      if (beat.eof) begin
        if (frame_open) begin
          frame_open = 0;
          frames = frames + 16'd1;
          if (!frame_long && accum_en) eof_close = 1;
        end else begin
          status[STATUS_MARKER] = 1;
          event_edge[STATUS_MARKER] = n;
        end
      end

      // Offset selection at the start of a frame
      if (beat.sof) begin
        if (pending) begin
          longint blank = n - eof_edge;
          bit apply = blank + SOF_TO_SELECT >= SHADOW_READY;
          if (apply) begin
            active = result;
          end else begin
            late_before = status[STATUS_OFFSET_LATE];
            late_edge = n;
            status[STATUS_OFFSET_LATE] = 1;
            event_edge[STATUS_OFFSET_LATE] = n;
          end
          pending = 0;
          shadow_ready = 0;
        end else if (shadow_ready) begin
          active = shadow;
          shadow_ready = 0;
        end
      end

      // Heights, masks and residuals
      ctx = '0;
      ctx.sol = beat.sol;
      ctx.sof = beat.sof;
      ctx.eof = beat.eof;
      commit = '0;
      commit.accept_edge = n;
      commit.sof_start = sof_start;
      commit.eof_close = eof_close;
      commit.region = 4'(region);
      for (int p = 0; p < 2; p++) begin
        ctx.offset[p] = active[p][region];
        for (int l = 0; l < LANES; l++) begin
          int column = c * LANES + l;
          int height;
          bit clipped;
          bit valid;
          pixel_height(line_buffer[p][column], beat.mid[p][l], beat.fine[p][l], calibration[p][column], height, clipped);
          ctx.height[p][l] = 16'(height);
          ctx.base_valid[p][l] = aligned && coarse_available && !beat.sat[p][l];
          ctx.modulation[p][l] = beat.modulation[p][l];
          ctx.accumulable[p][l] = beat.laser_valid[l] && !clipped && in_frame && accum_en;
          if (ctx.base_valid[p][l] && !cal_known[p][column])
            $error("hfu_model: calibration word %0d of projector %0d used before it was loaded", column, p);
          valid = ctx.base_valid[p][l] && (beat.modulation[p][l] >= cfg.threshold[p]);
          if (alt_on && ctx.accumulable[p][l] && ctx.base_valid[p][l]
              && ((beat.modulation[p][l] >= alt_cfg.threshold[p]) != valid))
            $error("hfu_model: residual depends on a threshold write in progress");
          if (valid && beat.laser_valid[l] && !clipped && in_frame) begin
            commit.add[p][l] = 1'b1;
            commit.residual[p][l] = 17'(int'(signed'(beat.laser[l])) - height);
          end
          line_buffer[p][column] = beat.coarse[p][l];
        end
      end
      commit_q.push_back(commit);

      // Division at the end of a frame
      if (eof_close) begin
        pending = 1;
        eof_edge = n;
      end

      entry.accept_edge = n;
      entry.ctx = ctx;
      entry.primary = fuse(ctx, cfg);
      entry.alternate = alt_on ? fuse(ctx, alt_cfg) : entry.primary;
      flight.push_back(entry);
    endfunction

    // Add the residuals of beats accepted COMMIT_DELAY edges ago
    function void commit_beats(longint n);
      while (commit_q.size() > 0 && commit_q[0].accept_edge <= n - COMMIT_DELAY) begin
        commit_t beat = commit_q.pop_front();
        if (beat.sof_start) begin
          for (int p = 0; p < 2; p++) begin
            for (int g = 0; g < REGIONS; g++) begin
              sum[p][g] = 0;
              count[p][g] = 0;
            end
          end
        end
        for (int p = 0; p < 2; p++) begin
          for (int l = 0; l < LANES; l++) begin
            if (accum_en && beat.add[p][l]) begin
              sum[p][beat.region] = sum[p][beat.region] + longint'(signed'(beat.residual[p][l]));
              count[p][beat.region] = (count[p][beat.region] + 1) % (1 << 19);
            end
          end
        end
        if (beat.eof_close) begin
          for (int p = 0; p < 2; p++) begin
            for (int g = 0; g < REGIONS; g++) begin
              result[p][g] = (count[p][g] == 0) ? active[p][g] : 16'(region_mean(sum[p][g], count[p][g]));
            end
          end
        end
      end
    endfunction

    // Register write at edge E, the end of its ACCESS cycle
    function void write_at_edge(reg_kind_e kind, logic [31:0] wdata, longint edge_e);
      case (kind)
        KIND_CTRL: begin
          cfg.offset_en = wdata[0];
          accum_en = wdata[1];
          if (wdata[2]) begin
            for (int p = 0; p < 2; p++) begin
              for (int g = 0; g < REGIONS; g++) begin
                active[p][g] = '0;
                shadow[p][g] = '0;
              end
            end
            shadow_ready = 0;
            if (pending && eof_edge <= edge_e - 1) pending = 0;

            // An in_sof beat that meets the clear at offset selection sets no OFFSET_LATE
            if (late_edge >= edge_e - 3) status[STATUS_OFFSET_LATE] = late_before;
          end
          foreach (flight[i]) begin
            if (wdata[2] && flight[i].accept_edge >= edge_e - 3) flight[i].ctx.offset = '0;
            if (flight[i].accept_edge >= edge_e - 4) begin
              flight[i].primary = fuse(flight[i].ctx, cfg);
              flight[i].alternate = alt_on ? fuse(flight[i].ctx, alt_cfg) : flight[i].primary;
            end
          end
        end
        KIND_STATUS: begin
          for (int b = 0; b < 4; b++) begin
            longint first_kept = (b == STATUS_OFFSET_LATE) ? edge_e - 6 : edge_e - 1;
            if (wdata[b] && event_edge[b] < first_kept) status[b] = 0;
          end
        end
        default: write_register(kind, wdata, edge_e);
      endcase
    endfunction

    // Edge E of a register write whose request rose at a known pclk edge
    function void set_access_edge(int id, longint edge_e);
      reg_kind_e kind = decode(acc_addr);
      if (!acc_active || acc_id != id || !acc_write) return;
      if (kind != KIND_CTRL && kind != KIND_STATUS) return;
      acc_edge = edge_e;
      if (alt_on) begin
        alt_on = 0;
        foreach (flight[i]) flight[i].alternate = flight[i].primary;
      end
    endfunction

    // A request raised after rst_n has been low for three clk cycles never takes effect
    function bit request_in_reset(int id);
      foreach (applied_ids[i]) begin
        if (applied_ids[i] == id) begin
          reason = $sformatf("APB %0d: write taken although its request rose inside a core reset", id);
          return 0;
        end
      end
      for (int i = cal_queue.size() - 1; i >= 0; i--) begin
        if (cal_queue[i].id == id) cal_queue.delete(i);
      end
      if (acc_active && acc_id == id) acc_void = 1;
      return 1;
    endfunction

    function void add_read_value(logic [31:0] value);
      foreach (acc_read_set[i]) if (acc_read_set[i] == value) return;
      acc_read_set.push_back(value);
    endfunction

    // APB access seen in its setup phase
    function void apb_start(int id, logic [13:0] addr, bit write, logic [31:0] wdata, longint n);
      reg_kind_e kind = decode(addr);
      acc_active = 1;
      acc_id = id;
      acc_addr = addr;
      acc_write = write;
      acc_wdata = wdata;
      acc_start_edge = n;
      acc_edge = -1;
      acc_applied = 0;
      acc_void = 0;
      acc_stalled = 0;
      acc_cal_known = 0;
      acc_read_set.delete();
      if (kind == KIND_CAL) begin
        cal_access_t access;
        access.id = id;
        access.word = cal_word_index(addr);
        access.write = write;
        access.wdata = wdata;
        access.optional = (rstate != ST_RUN) || !known;
        cal_queue.push_back(access);
      end else if (!write) begin
        for (int i = 0; i < 8; i++) add_read_value(register_value(history[i], addr));
        add_read_value(register_value(snapshot(), addr));
      end else if (known && alt_write(kind, wdata)) begin
        alt_on = 1;
        alt_cfg = cfg;
        if (kind == KIND_THRESHOLD) alt_cfg.threshold = wdata[15:0];
        if (kind == KIND_TOLERANCE) alt_cfg.tolerance = wdata[15:0];
        if (kind == KIND_CTRL) alt_cfg.offset_en = wdata[0];
        foreach (flight[i]) begin
          flight[i].alternate = fuse(flight[i].ctx, alt_cfg);
          if (kind == KIND_THRESHOLD) begin
            for (int p = 0; p < 2; p++) begin
              for (int l = 0; l < LANES; l++) begin
                if (flight[i].ctx.accumulable[p][l] && flight[i].ctx.base_valid[p][l]
                    && ((flight[i].ctx.modulation[p][l] >= cfg.threshold[p]) != (flight[i].ctx.modulation[p][l] >= alt_cfg.threshold[p])))
                  $error("hfu_model: residual depends on a threshold write in progress");
              end
            end
          end
        end
      end
    endfunction

    // Writes whose effect on beats in flight is free
    function bit alt_write(reg_kind_e kind, logic [31:0] wdata);
      if (kind == KIND_THRESHOLD || kind == KIND_TOLERANCE) return 1;
      if (kind == KIND_CTRL && !wdata[2] && wdata[1] == accum_en) return 1;
      return 0;
    endfunction

    function bit completion_forks(bit slverr, zone_e zone);
      reg_kind_e kind = decode(acc_addr);
      if (!known || !acc_active || acc_applied) return 0;
      if (!acc_write || slverr || zone != ZONE_FREE) return 0;
      return kind == KIND_CTRL || kind == KIND_THRESHOLD || kind == KIND_TOLERANCE || kind == KIND_STATUS;
    endfunction

    // Check a completed access; skip_effect selects the second outcome of a fork
    function bit apb_complete(int id, bit slverr, logic [31:0] rdata, zone_e zone, bit skip_effect, longint n);
      reg_kind_e kind = decode(acc_addr);
      bit was_active = acc_active;
      acc_active = 0;

      // Drop earlier optional calibration accesses
      while (cal_queue.size() > 0 && cal_queue[0].id != id && cal_queue[0].optional) void'(cal_queue.pop_front());
      if (kind != KIND_CAL) begin
        while (cal_queue.size() > 0 && cal_queue[0].optional) void'(cal_queue.pop_front());
      end

      applied_ids.delete();
      if (!known || !was_active || id != acc_id) begin
        foreach (cal_queue[i]) if (cal_queue[i].id == id) cal_queue[i].optional = 1;
        return 1;
      end

      if (acc_void && !slverr) return refuse("ended without apb_slverr although its request rose inside a core reset", slverr, rdata);

      if (zone == ZONE_FLAGGED && !slverr) begin
        reason = $sformatf("APB access to 0x%04h during core reset completed without apb_slverr", acc_addr);
        return 0;
      end
      if (slverr && zone != ZONE_NORMAL) begin
        foreach (cal_queue[i]) if (cal_queue[i].id == id) cal_queue[i].optional = 1;
        alt_on = 0;
        return 1;
      end

      case (kind)
        KIND_CAL: begin
          if (slverr) return refuse("unexpected apb_slverr", slverr, rdata);
          if (!acc_stalled) return refuse("completed without an in_ready stall", slverr, rdata);
          if (acc_write && rdata != 0) return refuse("apb_rdata not 0 on a write", slverr, rdata);
          if (!acc_write && acc_cal_known && rdata != acc_cal_rdata)
            return refuse($sformatf("calibration read expected 0x%08h", acc_cal_rdata), slverr, rdata);
          if (!acc_write && !acc_cal_known) begin
            calibration[cal_word_index(acc_addr) / COLUMNS][cal_word_index(acc_addr) % COLUMNS] = rdata;
            cal_known[cal_word_index(acc_addr) / COLUMNS][cal_word_index(acc_addr) % COLUMNS] = 1;
          end
        end
        KIND_CTRL, KIND_THRESHOLD, KIND_TOLERANCE, KIND_STATUS, KIND_FRAMES, KIND_OFFSET: begin
          bit read_only = (kind == KIND_FRAMES || kind == KIND_OFFSET);
          if (acc_write && read_only) begin
            if (!slverr || rdata != 0) return refuse("write to a read-only register expects apb_slverr", slverr, rdata);
          end else if (acc_write) begin
            if (slverr || rdata != 0) return refuse("register write expects no error and apb_rdata 0", slverr, rdata);
            if (!skip_effect && !acc_applied) write_register(kind, acc_wdata, n);
          end else begin
            bit found = 0;
            if (slverr) return refuse("unexpected apb_slverr", slverr, rdata);
            foreach (acc_read_set[i]) if (acc_read_set[i] == rdata) found = 1;
            if (!found) return refuse($sformatf("register read expected 0x%08h", acc_read_set[acc_read_set.size() - 1]), slverr, rdata);
          end
        end
        default: begin
          if (!slverr || rdata != 0) return refuse("unmapped address expects apb_slverr and apb_rdata 0", slverr, rdata);
        end
      endcase
      while (cal_queue.size() > 0 && cal_queue[0].id == id) void'(cal_queue.pop_front());
      alt_on = 0;
      return 1;
    endfunction

    function bit refuse(string what, bit slverr, logic [31:0] rdata);
      reason = $sformatf("APB %s 0x%04h: %s, seen slverr %0b rdata 0x%08h", direction(acc_write), acc_addr, what, slverr, rdata);
      return 0;
    endfunction

    // Register write effect, applied at completion
    function void write_register(reg_kind_e kind, logic [31:0] wdata, longint n);
      bit quiet = (last_accept_edge < acc_start_edge - LATENCY);
      case (kind)
        KIND_CTRL: begin
          if (!quiet && (wdata[2] || wdata[1] != accum_en || (!alt_on && wdata[0] != cfg.offset_en)))
            $error("hfu_model: CTRL write 0x%0h overlaps traffic", wdata);
          cfg.offset_en = wdata[0];
          accum_en = wdata[1];
          if (wdata[2]) begin
            for (int p = 0; p < 2; p++) begin
              for (int g = 0; g < REGIONS; g++) begin
                active[p][g] = '0;
                shadow[p][g] = '0;
              end
            end
            shadow_ready = 0;
            pending = 0;
          end
        end
        KIND_THRESHOLD: begin
          if (!quiet && !alt_on) $error("hfu_model: THRESHOLD write overlaps traffic");
          cfg.threshold = wdata[15:0];
        end
        KIND_TOLERANCE: begin
          if (!quiet && !alt_on) $error("hfu_model: TOLERANCE write overlaps traffic");
          cfg.tolerance = wdata[15:0];
        end
        KIND_STATUS: begin
          if (!quiet && wdata[3:0] != 0) $error("hfu_model: STATUS clear overlaps traffic");
          status = status & ~wdata[3:0];
        end
        default: ;
      endcase
    endfunction

    // Drop an access abandoned at an APB reset; skip_effect as above
    function void apb_abort(int id, bit skip_effect, longint n);
      reg_kind_e kind = decode(acc_addr);
      if (acc_active && acc_id == id && known && acc_write && !skip_effect && !acc_applied && !acc_void
          && (kind == KIND_CTRL || kind == KIND_THRESHOLD || kind == KIND_TOLERANCE || kind == KIND_STATUS))
        write_register(kind, acc_wdata, n);
      foreach (cal_queue[i]) if (cal_queue[i].id == id) cal_queue[i].optional = 1;
      acc_active = 0;
      alt_on = 0;
      applied_ids.delete();
    endfunction

    // Allow a second request when the master holds an access across an APB reset
    function void apb_restart(int id);
      cal_access_t again;
      if (!acc_active || acc_id != id) return;
      acc_void = 0;
      if (decode(acc_addr) != KIND_CAL) return;
      foreach (cal_queue[i]) if (cal_queue[i].id == id) cal_queue[i].optional = 1;
      again.id = id;
      again.word = cal_word_index(acc_addr);
      again.write = acc_write;
      again.wdata = acc_wdata;
      again.optional = 1;
      cal_queue.push_back(again);
    endfunction

    function bit abort_forks();
      reg_kind_e kind = decode(acc_addr);
      return known && acc_active && acc_write && !acc_applied && !acc_void
             && (kind == KIND_CTRL || kind == KIND_THRESHOLD || kind == KIND_TOLERANCE || kind == KIND_STATUS);
    endfunction

    // Compare two candidates
    function bit same(hfu_model o);
      if (known != o.known || rstate != o.rstate || rcount != o.rcount || reset_choice != o.reset_choice) return 0;
      if (counter != o.counter || synced != o.synced || lb_valid != o.lb_valid || line_ok != o.line_ok) return 0;
      if (frame_open != o.frame_open || frame_long != o.frame_long || line_count != o.line_count) return 0;
      if (cfg != o.cfg || accum_en != o.accum_en || status != o.status || frames != o.frames) return 0;
      if (shadow_ready != o.shadow_ready || pending != o.pending || eof_edge != o.eof_edge) return 0;
      if (out_q != o.out_q || out_alt != o.out_alt || ready_q != o.ready_q) return 0;
      if (acc_active != o.acc_active || acc_stalled != o.acc_stalled || acc_cal_rdata != o.acc_cal_rdata) return 0;
      if (alt_on != o.alt_on || alt_cfg != o.alt_cfg) return 0;
      if (acc_edge != o.acc_edge || acc_applied != o.acc_applied || acc_void != o.acc_void) return 0;
      if (late_edge != o.late_edge || late_before != o.late_before) return 0;
      if (commit_q.size() != o.commit_q.size() || applied_ids.size() != o.applied_ids.size()) return 0;
      foreach (event_edge[b]) if (event_edge[b] != o.event_edge[b]) return 0;
      foreach (commit_q[i]) if (commit_q[i] != o.commit_q[i]) return 0;
      foreach (applied_ids[i]) if (applied_ids[i] != o.applied_ids[i]) return 0;
      if (flight.size() != o.flight.size() || cal_queue.size() != o.cal_queue.size()) return 0;
      if (acc_read_set.size() != o.acc_read_set.size()) return 0;
      foreach (flight[i]) begin
        if (flight[i].accept_edge != o.flight[i].accept_edge || flight[i].primary != o.flight[i].primary
            || flight[i].alternate != o.flight[i].alternate) return 0;
      end
      foreach (cal_queue[i]) begin
        if (cal_queue[i].id != o.cal_queue[i].id || cal_queue[i].optional != o.cal_queue[i].optional) return 0;
      end
      foreach (acc_read_set[i]) if (acc_read_set[i] != o.acc_read_set[i]) return 0;
      foreach (history[i]) if (history[i] != o.history[i]) return 0;
      for (int p = 0; p < 2; p++) begin
        for (int g = 0; g < REGIONS; g++) begin
          if (active[p][g] != o.active[p][g] || result[p][g] != o.result[p][g] || shadow[p][g] != o.shadow[p][g]) return 0;
          if (sum[p][g] != o.sum[p][g] || count[p][g] != o.count[p][g]) return 0;
        end
        for (int k = 0; k < COLUMNS; k++) begin
          if (calibration[p][k] != o.calibration[p][k] || cal_known[p][k] != o.cal_known[p][k]) return 0;
          if (line_buffer[p][k] != o.line_buffer[p][k]) return 0;
        end
      end
      return 1;
    endfunction

  endclass

endpackage
