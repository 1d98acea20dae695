`timescale 1ns/1ps

module clary_fdu_tb;

  localparam int MAX_WORDS = 8192;
  localparam int MAX_STREAM = 256;
  localparam int MAX_EDGES = 1 << 17;
  localparam int RING_BITS = 344;
  localparam int RING_RESET_CYCLES = 4;
  localparam int POWER_UP_RESET_CYCLES = 8;
  localparam int WARM_UP_BLOCKS = 16;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int DRAIN_CYCLES = 300;

  localparam int STATE_WAITING = 0;
  localparam int STATE_SENDING = 1;
  localparam int STATE_SENT = 2;
  localparam int STATE_DONE = 3;
  localparam int STATE_DROPPED = 4;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         res_valid = 1'b0;
  logic [87:0]  res_data = '0;
  logic [7:0]   res_mvbits = '0;
  logic [2:0]   res_slot = '0;
  logic         res_last = 1'b0;
  logic         res_ready;
  logic         ctx_valid = 1'b0;
  logic [63:0]  ctx_data = '0;
  logic [2:0]   ctx_slot = '0;
  logic         ctx_last = 1'b0;
  logic         ctx_ready;
  logic         lvl_valid;
  logic [63:0]  lvl_data;
  logic [1:0]   lvl_cand;
  logic         lvl_last;
  logic         lvl_ready = 1'b1;
  logic         pt_in_valid = 1'b0;
  logic [511:0] pt_in_data = '0;
  logic         pt_out_valid;
  logic [511:0] pt_out_data;
  logic         ring_clk = 1'b0;
  logic         ring_rst_n = 1'b0;
  logic         ring_shift = 1'b0;
  logic         ring_update = 1'b0;
  logic         ring_in = 1'b0;
  logic         ring_out;
  logic         scan_en = 1'b0;
  logic [15:0]  scan_in = '0;
  logic [15:0]  scan_out;

  clary_fdu dut (
    .clk          (clk),
    .rst_n        (rst_n),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_mvbits   (res_mvbits),
    .res_slot     (res_slot),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .ctx_valid    (ctx_valid),
    .ctx_data     (ctx_data),
    .ctx_slot     (ctx_slot),
    .ctx_last     (ctx_last),
    .ctx_ready    (ctx_ready),
    .lvl_valid    (lvl_valid),
    .lvl_data     (lvl_data),
    .lvl_cand     (lvl_cand),
    .lvl_last     (lvl_last),
    .lvl_ready    (lvl_ready),
    .pt_in_valid  (pt_in_valid),
    .pt_in_data   (pt_in_data),
    .pt_out_valid (pt_out_valid),
    .pt_out_data  (pt_out_data),
    .ring_clk     (ring_clk),
    .ring_rst_n   (ring_rst_n),
    .ring_shift   (ring_shift),
    .ring_update  (ring_update),
    .ring_in      (ring_in),
    .ring_out     (ring_out),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // run settings
  string test_name = "workload";
  string case_name = "workload";
  real   period_ns = 0.952;
  int    passes = 1;
  bit    random_ready = 1'b0;
  bit    offset_ready = 1'b0;
  bit    gaps = 1'b0;
  bit    core_resets = 1'b0;
  bit    ring_resets = 1'b0;
  int unsigned ready_seed = 32'h1f2e3d4c;
  int unsigned gap_seed = 32'h5a6b7c8d;
  int unsigned noise_seed = 32'h0badcafe;
  int unsigned ring_seed = 32'h2468ace1;

  // vectors
  logic [127:0] vec [0:MAX_WORDS-1];
  int block_count = 0;
  int lanes = 0;
  int record_words = 0;
  int stream_total = 0;
  int content_id [0:MAX_STREAM-1];
  logic [RING_BITS-1:0] ring_target = '0;
  logic [RING_BITS-1:0] reload_target = '0;
  bit has_reload = 1'b0;

  // bench state
  bit failed = 1'b0;
  bit finishing = 1'b0;
  int edge_index = 0;
  int last_progress = 0;
  int drain_count = 0;
  logic [63:0] offsets_hit = '0;

  int block_state [0:MAX_STREAM-1];
  int first_level_edge [0:MAX_STREAM-1];
  int last_level_edge [0:MAX_STREAM-1];
  int sent_edge [0:MAX_STREAM-1];
  bit ready_low [0:MAX_EDGES-1];
  int blocks_checked = 0;
  int blocks_dropped = 0;

  // residual sender
  bit res_pending = 1'b0;
  bit res_flush = 1'b1;
  bit res_discard = 1'b0;
  bit res_pause = 1'b0;
  int res_block = 0;
  int res_beat = 0;
  int res_gap = 0;

  // snapshot sender
  bit ctx_pending = 1'b0;
  bit ctx_flush = 1'b1;
  bit ctx_discard = 1'b0;
  int ctx_job = -1;
  int ctx_beat = 0;
  int ctx_gap = 0;
  int snap_next = 0;
  int loaded_id [0:7];
  int loaded_edge [0:7];

  // level checker
  int out_block = 0;
  int out_beat = 0;
  bit lvl_stalled = 1'b0;
  logic [67:0] lvl_stalled_beat = '0;

  // pass-through history by edge
  logic [512:0] pt_history [0:3];

  // reset bookkeeping
  bit rst_previous = 1'b0;
  int rst_release_edge = -10;
  int core_reset_count = 0;
  int reset_event = 0;
  int reset_phase = 0;
  int reset_count = 0;
  int reset_release = 0;
  int hold_until = 0;
  bit hold_active = 1'b0;

  // ring
  int ring_state = 0;
  int ring_count = 0;
  int ring_stage = 0;
  int ring_updates = 0;
  bit ring_known = 1'b0;
  bit ring_hold_request = 1'b0;
  bit ring_hold_served = 1'b0;
  int ring_hold_seen = 0;
  int blocks_before_final_update = -1;
  logic [RING_BITS-1:0] ring_model = '0;
  logic [RING_BITS-1:0] ring_source = '0;

  // second table of sets
  bit reload_request = 1'b0;
  bit reload_done = 1'b0;
  int reload_step = 0;

  localparam int RING_RESET = 0;
  localparam int RING_SHIFT = 1;
  localparam int RING_UPDATE = 2;
  localparam int RING_WAIT = 3;
  localparam int RING_NUDGE = 4;
  localparam int RING_PARK = 5;
  localparam int RING_STAGE_DONE = 4;

  // failure
  task automatic fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL: %s (test %s, edge %0d, time %0t)", reason, test_name, edge_index, $time);
      $error("%s", reason);
    end
    $finish;
  endtask

  function automatic int unsigned xorshift(input int unsigned x);
    x = x ^ (x << 13);
    x = x ^ (x >> 17);
    x = x ^ (x << 5);
    return x;
  endfunction

  // fill for fields that the design must not read
  function automatic logic [31:0] noise();
    noise_seed = xorshift(noise_seed);
    return noise_seed;
  endfunction

  function automatic int gap_draw(input int limit);
    gap_seed = xorshift(gap_seed);
    return int'(gap_seed % limit);
  endfunction

  // vector access
  function automatic int record_base(input int stream);
    return 9 + (stream % block_count) * record_words;
  endfunction

  function automatic logic [127:0] header_of(input int stream);
    return vec[record_base(stream)];
  endfunction

  function automatic int slot_of(input int stream);
    logic [127:0] header = header_of(stream);
    return int'(header[2:0]);
  endfunction

  function automatic int content_of(input int stream);
    return content_id[stream % block_count];
  endfunction

  // setup
  initial begin
    int seed;
    int last_new [0:7];
    logic [127:0] header;

    void'($value$plusargs("test=%s", test_name));
    if ($value$plusargs("seed=%d", seed)) begin
      ready_seed = ready_seed ^ seed;
      gap_seed = gap_seed ^ (seed * 7919);
      noise_seed = noise_seed ^ (seed * 104729);
    end

    case (test_name)
      "workload": ;
      "stall": random_ready = 1'b1;
      "core_reset": core_resets = 1'b1;
      "ring_reset": begin
        ring_resets = 1'b1;
        passes = 2;
      end
      "stall_offsets": offset_ready = 1'b1;
      "gaps": gaps = 1'b1;
      "reuse": case_name = "reuse";
      "ties": case_name = "ties";
      "extremes": begin
        case_name = "extremes";
        random_ready = 1'b1;
      end
      "boundary": case_name = "boundary";
      "dense": case_name = "dense";
      "reload": case_name = "reload";
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    // bit 127 marks words the file did not fill
    for (int i = 0; i < MAX_WORDS; i++) vec[i] = {1'b1, 127'b0};
    $readmemh($sformatf("tests/cases/%s.memh", case_name), vec);
    if (vec[0][127] !== 1'b0) fail($sformatf("no vectors in tests/cases/%s.memh", case_name));
    block_count = int'(vec[0][15:0]);
    lanes = int'(vec[0][19:16]);
    record_words = 17 + 8 * lanes + 16;
    stream_total = block_count * passes;
    if (block_count < 1 || lanes < 1 || lanes > 4 || stream_total > MAX_STREAM)
      fail($sformatf("bad vector header %h", vec[0]));
    if (vec[9 + block_count * record_words - 1][127] !== 1'b0)
      fail($sformatf("tests/cases/%s.memh is shorter than its header says", case_name));
    has_reload = vec[0][20];
    if (has_reload && (vec[9 + block_count * record_words + 7][127] !== 1'b0 || passes != 1))
      fail($sformatf("tests/cases/%s.memh lacks its second table of sets", case_name));

    for (int slot = 0; slot < 8; slot++) begin
      last_new[slot] = -1;
      loaded_id[slot] = -1;
      loaded_edge[slot] = 0;
      ring_target[43 * slot +: 43] = vec[1 + slot][42:0];
      if (has_reload) reload_target[43 * slot +: 43] = vec[9 + block_count * record_words + slot][42:0];
    end
    ring_source = ring_target;
    for (int b = 0; b < block_count; b++) begin
      header = vec[9 + b * record_words];
      if (header[78] && !has_reload) fail($sformatf("block %0d takes a second table that is missing", b));
      if (header[3] || last_new[header[2:0]] < 0) last_new[header[2:0]] = b;
      content_id[b] = last_new[header[2:0]];
    end
    for (int s = 0; s < MAX_STREAM; s++) begin
      block_state[s] = STATE_WAITING;
      first_level_edge[s] = -1;
      last_level_edge[s] = -1;
      sent_edge[s] = -1;
    end
    for (int e = 0; e < MAX_EDGES; e++) ready_low[e] = 1'b0;

    // edge 0 inputs
    pt_in_valid = 1'(noise());
    for (int w = 0; w < 16; w++) pt_in_data[32 * w +: 32] = noise();
    pt_history[0] = {pt_in_valid, pt_in_data};
    $display("test %s: %0d blocks of %0d candidates from tests/cases/%s.memh, %0d pass(es), clk %0.3f ns",
             test_name, block_count, lanes, case_name, passes, period_ns);
  end

  // clocks
  initial begin
    real value;
    if ($value$plusargs("period_ns=%f", value)) period_ns = value;
    #(period_ns / 2.0);
    forever begin
      clk = 1'b1;
      #(period_ns / 2.0);
      clk = 1'b0;
      #(period_ns / 2.0);
    end
  end

  // ring_clk runs at 10 ns with an offset that keeps its edges off the clk grid
  initial begin
    #1.337;
    forever begin
      #5.0 ring_clk = 1'b1;
      #5.0 ring_clk = 1'b0;
    end
  end

  // inputs change on the falling edge, half a period from any sampling edge, so that RTL,
  // zero-delay netlists and gated clocks all see settled values
  always @(negedge clk) begin
    if (!failed && !finishing) begin
      edge_index++;
      if (edge_index >= MAX_EDGES) fail("run longer than the bench's edge limit");
      check_outputs();
      plan_controls();
      drive_residual();
      drive_snapshot();
      drive_pass_through();
      account_edge();
      check_end();
    end
  end

  // output checks, on values that stand at the coming edge
  task automatic check_outputs();
    int n = edge_index;
    logic [512:0] expected_pt;

    if ($isunknown({res_ready, ctx_ready, lvl_valid}))
      fail($sformatf("unknown value after reset (res_ready %b ctx_ready %b lvl_valid %b)",
                     res_ready, ctx_ready, lvl_valid));

    if (!rst_previous && (res_ready || ctx_ready || lvl_valid))
      fail($sformatf("res_ready %b ctx_ready %b lvl_valid %b during rst_n", res_ready, ctx_ready, lvl_valid));

    if (n - 1 == rst_release_edge && ctx_ready)
      fail("ctx_ready high on the first edge after rst_n rose");
    if (n - 1 == rst_release_edge + 1 && !ctx_ready)
      fail("ctx_ready still low on the second edge after rst_n rose");

    if (ring_updates == 0 && res_ready)
      fail("res_ready high before any parameter sets were sent");

    if (lvl_stalled && {lvl_valid, lvl_cand, lvl_last, lvl_data} !== lvl_stalled_beat)
      fail($sformatf("level beat changed while not accepted: %h then %h",
                     lvl_stalled_beat, {lvl_valid, lvl_cand, lvl_last, lvl_data}));

    if (n >= 2) begin
      expected_pt = pt_history[(n - 2) % 4];
      if ({pt_out_valid, pt_out_data} !== expected_pt)
        fail($sformatf("pass-through mismatch: valid %b data %h, expected %b %h", pt_out_valid, pt_out_data,
                       expected_pt[512], expected_pt[511:0]));
    end
  endtask

  // rst_n and lvl_ready for the coming edge
  task automatic plan_controls();
    int n = edge_index;
    bit ready = 1'b1;
    bit reset = 1'b0;

    if (n < POWER_UP_RESET_CYCLES) reset = 1'b1;

    if (random_ready) begin
      ready_seed = xorshift(ready_seed);
      ready = (ready_seed % 10) != 0;
    end

    if (offset_ready && out_block >= 1 && out_block < stream_total && last_level_edge[out_block - 1] >= 0
        && n == last_level_edge[out_block - 1] + 1 + (out_block - 1) % 64) begin
      ready = 1'b0;
      offsets_hit[(out_block - 1) % 64] = 1'b1;
    end

    if (core_resets) plan_core_reset(ready, reset);

    if (ring_hold_request && !ring_hold_served) begin
      ring_hold_served = 1'b1;
      hold_active = 1'b1;
      hold_until = n + 400;
    end
    if (hold_active) begin
      if (n >= hold_until) hold_active = 1'b0;
      else ready = 1'b0;
    end

    rst_n = !reset;
    lvl_ready = ready;
  endtask

  // three mid-traffic resets: the residual sender mid-block, the snapshot sender mid-snapshot
  // soon after the previous reset, and the residual sender between blocks
  task automatic plan_core_reset(inout bit ready, inout bit reset);
    int n = edge_index;
    int hold_cycles = reset_event == 0 ? 24 : 2;
    int reset_cycles = reset_event == 2 ? 5 : reset_event == 1 ? 3 : 4;
    string residual_place;
    string snapshot_place;

    if (reset_event >= 3) return;

    if (reset_phase == 0 && ((reset_event == 0 && first_level_edge[20] >= 0)
                             || (reset_event == 1 && n >= reset_release + 100)
                             || (reset_event == 2 && blocks_checked >= 50))) begin
      reset_phase = 1;
      reset_count = 0;
      res_pause = reset_event == 2;
    end

    if (reset_phase == 1) begin
      ready = 1'b0;
      if (reset_count < hold_cycles || (reset_count < 200 && !sender_placed())) reset_count++;
      else begin
        reset_phase = 2;
        reset_count = 0;
        residual_place = "between blocks";
        snapshot_place = "between snapshots";
        if (res_beat != 0) residual_place = "in a block";
        if (ctx_beat != 0) snapshot_place = "in a snapshot";
        $display("core reset %0d at edge %0d: residual sender %s, snapshot sender %s", reset_event, n,
                 residual_place, snapshot_place);
      end
    end

    if (reset_phase == 2) begin
      ready = 1'b0;
      if (reset_count < reset_cycles) begin
        reset = 1'b1;
        reset_count++;
      end else begin
        reset_phase = 3;
        reset_count = 0;
        reset_release = n;
      end
    end

    if (reset_phase == 3) begin
      if (reset_count < 6) begin
        ready = 1'b0;
        reset_count++;
      end else begin
        reset_phase = 0;
        reset_event++;
        res_pause = 1'b0;
      end
    end
  endtask

  // the first reset finds the residual sender mid-block, the last between blocks
  function automatic bit sender_placed();
    case (reset_event)
      0: return res_beat != 0;
      2: return res_beat == 0 && !res_pending;
      default: return 1'b1;
    endcase
  endfunction

  function automatic bit block_can_start(input int stream);
    int slot = slot_of(stream);
    return loaded_id[slot] == content_of(stream) && loaded_edge[slot] < edge_index;
  endfunction

  // a slot is rewritten only after the first level beat of its last live user has moved
  function automatic bit rewrite_allowed(input int stream);
    int slot = slot_of(stream);
    for (int p = stream - 1; p >= 0; p--) begin
      if (slot_of(p) == slot)
        return block_state[p] == STATE_DROPPED
               || (first_level_edge[p] >= 0 && first_level_edge[p] < edge_index);
    end
    return 1'b1;
  endfunction

  // a block on the second table waits at its first beat until the reload has landed
  function automatic bit table_ready(input int stream);
    logic [127:0] header = header_of(stream);
    if (!header[78] || reload_done) return 1'b1;
    reload_request = 1'b1;
    return 1'b0;
  endfunction

  task automatic present_residual(input int stream, input int beat);
    logic [127:0] header = header_of(stream);
    int cand = beat / 8;
    res_valid = 1'b1;
    res_data = vec[record_base(stream) + 17 + beat][87:0];
    res_mvbits = beat % 8 == 0 ? header[4 + 8 * cand +: 8] : 8'(noise());
    res_slot = beat == 0 ? header[2:0] : 3'(noise());
    res_last = beat == 8 * lanes - 1;
    res_pending = 1'b1;
  endtask

  task automatic drive_residual();
    if (res_pending) return;
    if (edge_index < POWER_UP_RESET_CYCLES) begin
      res_valid = 1'b0;
      return;
    end
    if (res_flush) begin
      res_valid = 1'b1;
      res_data = 88'({noise(), noise(), noise()});
      res_mvbits = 8'(noise());
      res_slot = 3'(noise());
      res_last = 1'b1;
      res_pending = 1'b1;
    end else if (res_gap > 0) begin
      res_gap--;
      res_valid = 1'b0;
    end else if (res_beat > 0) begin
      present_residual(res_block, res_beat);
    end else if (res_block < stream_total && !res_pause && block_can_start(res_block)
                 && table_ready(res_block)) begin
      present_residual(res_block, 0);
    end else begin
      res_valid = 1'b0;
    end
    if (!res_valid && gaps) begin
      res_data = 88'({noise(), noise(), noise()});
      res_last = 1'(noise());
    end
  endtask

  task automatic present_snapshot(input int stream, input int beat);
    ctx_valid = 1'b1;
    ctx_data = vec[record_base(stream) + 1 + beat][63:0];
    ctx_slot = beat == 0 ? 3'(slot_of(stream)) : 3'(noise());
    ctx_last = beat == 15;
    ctx_pending = 1'b1;
  endtask

  task automatic drive_snapshot();
    if (ctx_pending) return;
    if (edge_index < POWER_UP_RESET_CYCLES) begin
      ctx_valid = 1'b0;
      return;
    end
    ctx_valid = 1'b0;
    if (ctx_flush) begin
      ctx_valid = 1'b1;
      ctx_data = {noise(), noise()};
      ctx_slot = 3'(noise());
      ctx_last = 1'b1;
      ctx_pending = 1'b1;
    end else if (ctx_gap > 0) begin
      ctx_gap--;
    end else if (ctx_job >= 0) begin
      present_snapshot(ctx_job, ctx_beat);
    end else begin
      while (snap_next < stream_total && ctx_job < 0) begin
        if (loaded_id[slot_of(snap_next)] == content_of(snap_next)) snap_next++;
        else if (rewrite_allowed(snap_next)) begin
          ctx_job = snap_next;
          ctx_beat = 0;
          present_snapshot(ctx_job, 0);
        end else break;
      end
    end
    if (!ctx_valid && gaps) begin
      ctx_data = {noise(), noise()};
      ctx_last = 1'(noise());
    end
  endtask

  task automatic drive_pass_through();
    pt_in_valid = 1'(noise());
    for (int w = 0; w < 16; w++) pt_in_data[32 * w +: 32] = noise();
    pt_history[edge_index % 4] = {pt_in_valid, pt_in_data};
  endtask

  // beats that move on the coming edge
  task automatic account_edge();
    int n = edge_index;
    bit lvl_moves = lvl_valid && lvl_ready;

    if (lvl_moves) check_level_beat();
    lvl_stalled = lvl_valid && !lvl_ready && rst_n;
    lvl_stalled_beat = {lvl_valid, lvl_cand, lvl_last, lvl_data};

    if (res_valid && res_ready) residual_moved();
    if (ctx_valid && ctx_ready) snapshot_moved();
    if (lvl_moves || (res_valid && res_ready) || (ctx_valid && ctx_ready) || ring_state == RING_SHIFT)
      last_progress = n;
    if (n - last_progress > PROGRESS_LIMIT)
      fail($sformatf("no beat moved for %0d cycles (next block %0d, next level block %0d)",
                     PROGRESS_LIMIT, res_block, out_block));

    ready_low[n] = !lvl_ready;
    if (!rst_n && rst_previous && n >= POWER_UP_RESET_CYCLES) apply_core_reset();
    if (rst_n && !rst_previous) rst_release_edge = n;
    rst_previous = rst_n;
  endtask

  task automatic check_level_beat();
    logic [127:0] header;
    logic [63:0] expected;
    int base;

    if (out_block >= stream_total) begin
      fail($sformatf("unexpected level beat %h after the last block", lvl_data));
      return;
    end
    if (block_state[out_block] != STATE_SENT || sent_edge[out_block] >= edge_index)
      fail($sformatf("level beat of block %0d before all its residual beats moved", out_block));

    header = header_of(out_block);
    base = record_base(out_block);
    expected = vec[base + 17 + 8 * lanes + out_beat][63:0];
    if (lvl_data !== expected || lvl_cand !== header[37:36] || lvl_last !== (out_beat == 15))
      fail($sformatf("block %0d beat %0d: data %h cand %0d last %b, expected %h cand %0d last %b",
                     out_block, out_beat, lvl_data, lvl_cand, lvl_last, expected, header[37:36],
                     out_beat == 15));

    if (out_beat == 0) first_level_edge[out_block] = edge_index;
    out_beat++;
    if (out_beat == 16) begin
      last_level_edge[out_block] = edge_index;
      block_state[out_block] = STATE_DONE;
      blocks_checked++;
      out_block++;
      out_beat = 0;
    end
  endtask

  task automatic residual_moved();
    int n = edge_index;

    res_pending = 1'b0;
    if (res_flush) begin
      res_flush = 1'b0;
      return;
    end
    if (res_beat == 0 && !res_discard) block_state[res_block] = STATE_SENDING;
    if (res_beat == 8 * lanes - 1) begin
      if (!res_discard) begin
        block_state[res_block] = STATE_SENT;
        sent_edge[res_block] = n;
      end
      res_discard = 1'b0;
      res_block++;
      res_beat = 0;
      if (gaps && gap_draw(6) == 0) res_gap = 1 + gap_draw(300);
    end else begin
      res_beat++;
      if (gaps && gap_draw(4) == 0) res_gap = 1 + gap_draw(4);
    end
  endtask

  task automatic snapshot_moved();
    int n = edge_index;
    int slot;

    ctx_pending = 1'b0;
    if (ctx_flush) begin
      ctx_flush = 1'b0;
      return;
    end
    if (ctx_beat == 15) begin
      slot = slot_of(ctx_job);
      if (!ctx_discard) begin
        loaded_id[slot] = content_of(ctx_job);
        loaded_edge[slot] = n;
        snap_next = ctx_job + 1;
      end
      ctx_discard = 1'b0;
      ctx_job = -1;
      ctx_beat = 0;
      if (gaps && gap_draw(3) == 0) ctx_gap = 1 + gap_draw(40);
    end else begin
      ctx_beat++;
      if (gaps && gap_draw(4) == 0) ctx_gap = 1 + gap_draw(4);
    end
  endtask

  // the first edge of a reset drops every block and snapshot with a moved beat
  task automatic apply_core_reset();
    int next_block;

    for (int s = out_block; s <= res_block && s < stream_total; s++) begin
      if (block_state[s] == STATE_SENDING || block_state[s] == STATE_SENT) begin
        block_state[s] = STATE_DROPPED;
        blocks_dropped++;
      end
    end

    if (res_beat > 0) begin
      res_discard = 1'b1;
      next_block = res_block + 1;
    end else begin
      res_flush = 1'b1;
      res_pending = 1'b0;
      next_block = res_block;
    end
    res_gap = 0;

    if (ctx_beat > 0) ctx_discard = 1'b1;
    else begin
      ctx_flush = 1'b1;
      ctx_pending = 1'b0;
      ctx_job = -1;
    end
    ctx_gap = 0;

    for (int slot = 0; slot < 8; slot++) loaded_id[slot] = -1;
    snap_next = next_block;
    out_block = next_block;
    out_beat = 0;
    lvl_stalled = 1'b0;
    core_reset_count++;
  endtask

  // completion and figures
  task automatic check_end();
    bit done;

    done = res_block == stream_total && !res_pending && !res_flush && out_block == stream_total
           && ring_stage == RING_STAGE_DONE && (!core_resets || reset_event == 3);
    if (!done) return;
    drain_count++;
    if (drain_count < DRAIN_CYCLES) return;

    if (blocks_checked + blocks_dropped != stream_total)
      fail($sformatf("%0d blocks checked and %0d dropped of %0d", blocks_checked, blocks_dropped, stream_total));
    if (core_resets && (core_reset_count != 3 || blocks_checked < stream_total / 2))
      fail($sformatf("core resets %0d, blocks checked %0d", core_reset_count, blocks_checked));
    if (ring_resets && (blocks_before_final_update < 0 || blocks_checked - blocks_before_final_update < 8))
      fail("too few blocks after the last ring update");
    if (has_reload && !reload_done) fail("second table of sets never sent");
    if (offset_ready && offsets_hit != '1)
      fail($sformatf("stall offsets not all reached: %h", offsets_hit));

    if (test_name == "workload") report_block_cycles();
    if (test_name == "stall") report_stall();
    $display("%0d blocks checked, %0d dropped, %0d core resets, %0d ring updates",
             blocks_checked, blocks_dropped, core_reset_count, ring_updates);
    $display("BENCH PASS");
    finishing = 1'b1;
    $finish;
  endtask

  task automatic report_block_cycles();
    int first = WARM_UP_BLOCKS;
    int last = stream_total - 1;
    real cycles;
    cycles = real'(last_level_edge[last] - last_level_edge[first]) / real'(last - first);
    $display("FIGURE block_cycles %0f", cycles);
  endtask

  task automatic report_stall();
    int first = WARM_UP_BLOCKS;
    int last = stream_total - 1;
    int window = last_level_edge[last] - last_level_edge[first];
    int stalls = 0;
    real lost;
    for (int e = last_level_edge[first]; e < last_level_edge[last]; e++) stalls += ready_low[e];
    lost = real'(window) / 64.0 - real'(last - first);
    $display("FIGURE stall_cycles %0d", stalls);
    $display("FIGURE stall_lost_blocks %0f", lost);
  endtask

  // ring_clk domain, one step before every rising edge
  always @(negedge ring_clk) begin
    if (!failed && !finishing) ring_step();
  end

  task automatic ring_step();
    if (ring_known && ring_out !== ring_model[0])
      fail($sformatf("ring_out %b, expected %b", ring_out, ring_model[0]));

    ring_rst_n = 1'b1;
    ring_shift = 1'b0;
    ring_update = 1'b0;
    ring_seed = xorshift(ring_seed);
    ring_in = ring_seed[0];
    case (ring_state)
      RING_RESET: begin
        ring_rst_n = 1'b0;
        ring_count++;
        if (ring_count == RING_RESET_CYCLES) begin
          ring_state = RING_SHIFT;
          ring_count = 0;
        end
      end
      RING_SHIFT: begin
        ring_shift = 1'b1;
        ring_in = ring_source[ring_count];
        ring_count++;
        if (ring_count == RING_BITS) ring_state = reload_step == 1 ? RING_PARK : RING_UPDATE;
      end
      RING_PARK: if (reload_request) ring_state = RING_UPDATE;
      RING_UPDATE: begin
        ring_update = 1'b1;
        ring_updates++;
        ring_count = 0;
        // both mid-traffic reloads send a second update into the transfer in flight
        if (reload_step == 1) begin
          reload_step = 2;
          ring_state = RING_NUDGE;
        end else if (!(ring_stage == 1 && ring_updates == 2)) begin
          ring_state = RING_WAIT;
        end
      end
      RING_NUDGE: begin
        ring_shift = 1'b1;
        ring_in = reload_target[RING_BITS-1];
        ring_state = RING_UPDATE;
      end
      default: begin
        ring_count++;
        plan_ring_stage();
        plan_reload();
      end
    endcase

    if (!ring_rst_n) begin
      ring_model = '0;
      ring_known = 1'b1;
    end else if (ring_shift) begin
      ring_model = {ring_in, ring_model[RING_BITS-1:1]};
    end
  endtask

  // The second table goes in one bit short of its place while traffic flows, and is updated
  // once the sender waits for it. The ring then moves one bit and is updated again while the
  // first transfer is still in flight, so the core must end on the copy that the held update
  // takes when the first transfer ends.
  task automatic plan_reload();
    case (reload_step)
      0: if (has_reload && ring_count >= 8) begin
        reload_step = 1;
        ring_source = {reload_target[RING_BITS-2:0], 1'b0};
        ring_state = RING_SHIFT;
        ring_count = 0;
      end
      2: if (ring_count >= 24) begin
        reload_step = 3;
        reload_done = 1'b1;
        $display("second table of sets sent by edge %0d with %0d blocks checked", edge_index, blocks_checked);
      end
      default: ;
    endcase
  endtask

  // reload the same sets mid-traffic, then reset the ring under a held lvl_ready and reload
  task automatic plan_ring_stage();
    if (!ring_resets) begin
      ring_stage = RING_STAGE_DONE;
      return;
    end
    case (ring_stage)
      0: if (blocks_checked >= 8 && ring_count >= 8) begin
        ring_stage = 1;
        ring_state = RING_SHIFT;
        ring_count = 0;
      end
      1: if (ring_count >= 20) begin
        ring_stage = 2;
        ring_hold_request = 1'b1;
      end
      2: begin
        if (hold_active) ring_hold_seen++;
        if (ring_hold_seen >= 3) begin
          ring_stage = 3;
          ring_state = RING_RESET;
          ring_count = 0;
          $display("ring reset at edge %0d with %0d blocks checked", edge_index, blocks_checked);
        end
      end
      3: begin
        ring_stage = RING_STAGE_DONE;
        blocks_before_final_update = blocks_checked;
      end
      default: ;
    endcase
  endtask

endmodule
