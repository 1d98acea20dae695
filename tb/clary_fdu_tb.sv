`timescale 1ns/1ps

`ifndef CLARY_FDU_LANES
`define CLARY_FDU_LANES 3
`endif

module clary_fdu_tb;

  localparam int LANES = `CLARY_FDU_LANES;
  localparam int RESIDUAL_BEATS = 8 * LANES;

  localparam int MAX_WORDS = 16384;
  localparam int MAX_FILES = 4;
  localparam int MAX_RECORDS = 256;
  localparam int MAX_STREAM = 512;
  localparam int MAX_EDGES = 1 << 18;
  localparam int RING_BITS = 344;
  localparam int RING_RESET_CYCLES = 4;
  localparam int POWER_UP_RESET_CYCLES = 8;
  localparam int WARM_UP_BLOCKS = 16;
  localparam int PROGRESS_LIMIT = 20000;
  localparam int PLACE_LIMIT = 2000;
  localparam int DRAIN_CYCLES = 300;
  localparam real RING_HALF_NS = 5.0;
  localparam real RING_PERIOD_NS = 10.0;
  localparam int SETTLE_RING_CYCLES = 9;
  localparam int SWITCH_LEAD_BLOCKS = 4;
  localparam int CORE_RESET_EVENTS = 7;
  localparam int TRIALS = 20;
  localparam int TRIAL_BLOCKS = 2;
  localparam int BURST_BLOCKS = 192;
  localparam int OFFSET_PASSES = 3;
  localparam int PASS_RESET_CYCLES = 4;
  localparam int PASS_SETTLE_CYCLES = 200;
  localparam int PASS_TAIL_CYCLES = 100;
  localparam int MAX_TRACE = 8192;
  localparam int TRACE_BITS = 584;
  localparam int unsigned PASS_NOISE_SEED = 32'h51a7c0de;
  localparam int REWRITE_QUIET_CYCLES = 40;
  localparam int REWRITE_TRIALS = 16;
  // the snapshot read of a block that starts on an empty datapath begins 16 cycles a candidate
  // and 27 more after its first residual beat, since the transform takes a row and a column
  // slot for each row. Delays count from that read, and the lock is off 41 cycles after it
  localparam int REWRITE_READ_CYCLES = 16 * LANES + 27;
  localparam int REWRITE_DELAYS [REWRITE_TRIALS] = '{0, 48, 4, 48, 10, 48, 16, 48, 22, 48, 0, 48, 1, 48, 2, 48};
  // The slow uploads must still be short of their fifth word when the read locks the slot, so
  // their beats are spaced 20 cycles at three lanes and 24 at four.
  localparam int REWRITE_SLOW = 4 * LANES + 8;
  localparam int REWRITE_PAUSES [REWRITE_TRIALS] = '{0, REWRITE_SLOW, 0, 30, 0, 90, 0, 60, 0, 90, 90, 40, 0, REWRITE_SLOW, 90, 90};
  localparam int REWRITE_GAPS [REWRITE_TRIALS] = '{0, REWRITE_SLOW, 0, 30, 0, 0, 0, 60, 0, 0, 0, 40, 0, REWRITE_SLOW, 0, 0};
  localparam int LATE_TRIALS = 4;
  localparam int LATE_LEAD_BLOCKS = 3;
  localparam int LATE_TRIAL_BLOCKS = 5;
  // a transform that runs leaves the residual link still for one cycle at most, so a
  // longer stand-still with no held cycle is a wait for a coefficient region
  localparam int LATE_STILL [LATE_TRIALS] = '{16, 64, 200, 16};
  localparam int LATE_GAPS [LATE_TRIALS] = '{0, 0, 0, 24};
  localparam int LATE_LIMIT = 2000;
  localparam int STRAY_RESIDUAL_BEATS = 5;
  localparam int STRAY_SNAPSHOT_BEATS = 6;

  localparam int STATE_WAITING = 0;
  localparam int STATE_SENDING = 1;
  localparam int STATE_SENT = 2;
  localparam int STATE_DONE = 3;
  localparam int STATE_DROPPED = 4;

  localparam int TRIAL_IDLE = 0;
  localparam int TRIAL_DRAIN = 1;
  localparam int TRIAL_IN_RESET = 2;
  localparam int TRIAL_ARMED = 3;
  localparam int TRIAL_RELEASED = 4;
  localparam int TRIAL_NO_SETS = 5;

  localparam int PASS_WAIT_SETS = 0;
  localparam int PASS_IN_RESET = 1;
  localparam int PASS_SETTLE = 2;
  localparam int PASS_RUN = 3;
  localparam int PASS_TAIL = 4;
  localparam int PASS_DONE = 5;

  // ports
  logic         clk = 1'b0;
  logic         rst_n = 1'b0;
  logic         res_valid = 1'b0;
  logic [87:0]  res_data = '0;
  logic [7:0]   res_mvbits = '0;
  logic [2:0]   res_slot = '0;
  logic         res_first = 1'b0;
  logic         res_last = 1'b0;
  logic         res_ready;
  logic         ctx_valid = 1'b0;
  logic [63:0]  ctx_data = '0;
  logic [2:0]   ctx_slot = '0;
  logic         ctx_first = 1'b0;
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
    .res_first    (res_first),
    .res_last     (res_last),
    .res_ready    (res_ready),
    .ctx_valid    (ctx_valid),
    .ctx_data     (ctx_data),
    .ctx_slot     (ctx_slot),
    .ctx_first    (ctx_first),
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
  string file_names [0:MAX_FILES-1];
  int    file_count = 1;
  real   period_ns = 0.952;
  int    passes = 1;
  bit    random_ready = 1'b0;
  int    random_ready_file = -1;
  bit    offset_ready = 1'b0;
  bit    gaps = 1'b0;
  bit    core_resets = 1'b0;
  bit    ring_resets = 1'b0;
  bit    hold_bursts = 1'b0;
  bit    snapshot_filler = 1'b0;
  bit    waiting_receiver = 1'b0;
  bit    switch_holds = 1'b0;
  bit    nudge_first_switch = 1'b0;
  bit    rewrite_trials = 1'b0;
  bit    late_trials = 1'b0;
  int unsigned ready_seed = 32'h1f2e3d4c;
  int unsigned gap_seed = 32'h5a6b7c8d;
  int unsigned noise_seed = 32'h0badcafe;
  int unsigned ring_seed = 32'h2468ace1;

  // vectors, the released three-lane level in tests/cases and each other level in a folder of its own
  string case_folder = LANES == 3 ? "tests/cases" : $sformatf("tests/cases/l%0d", LANES);
  logic [127:0] vec [0:MAX_WORDS-1];
  int record_words = 17 + RESIDUAL_BEATS + 16;
  int record_count = 0;
  int file_first [0:MAX_FILES-1];
  int file_blocks [0:MAX_FILES-1];
  int record_addr [0:MAX_RECORDS-1];
  int record_table [0:MAX_RECORDS-1];
  int record_content [0:MAX_RECORDS-1];
  int record_file [0:MAX_RECORDS-1];
  logic [RING_BITS-1:0] table_bits [0:2*MAX_FILES-1];
  bit table_present [0:2*MAX_FILES-1];
  int stream_record [0:MAX_STREAM-1];
  int stream_total = 0;

  // bench state
  bit failed = 1'b0;
  bit finishing = 1'b0;
  int edge_index = 0;
  int last_progress = 0;
  int last_output = 0;
  int drain_count = 0;
  bit ring_shifting = 1'b0;

  int block_state [0:MAX_STREAM-1];
  int first_residual_edge [0:MAX_STREAM-1];
  int first_level_edge [0:MAX_STREAM-1];
  int last_level_edge [0:MAX_STREAM-1];
  int sent_edge [0:MAX_STREAM-1];
  bit held [0:MAX_EDGES-1];
  int blocks_checked = 0;
  int blocks_dropped = 0;

  // residual sender
  bit res_pending = 1'b0;
  bit res_discard = 1'b0;
  bit res_pause = 1'b0;
  bit res_free_start = 1'b1;
  bit res_wait_ready = 1'b0;
  int res_block = 0;
  int res_beat = 0;
  int res_gap = 0;

  // snapshot sender
  bit ctx_pending = 1'b0;
  bit ctx_discard = 1'b0;
  bit ctx_wait_ready = 1'b0;
  int ctx_job = -1;
  int ctx_slot_of_job = 0;
  bit ctx_junk = 1'b0;
  int ctx_beat = 0;
  int ctx_gap = 0;
  int snap_next = 0;
  int loaded_id [0:7];
  int loaded_edge [0:7];
  int junk_snapshots = 0;
  int writes_under_hold = 0;

  // level checker
  int out_block = 0;
  int out_beat = 0;
  bit lvl_stalled = 1'b0;
  logic [67:0] lvl_stalled_beat = '0;

  // level receiver
  int valid_run = 0;
  int valid_delay = 0;
  int delays_drawn [0:3];
  int burst_block = -1;
  int burst_left = 0;
  int burst_gap = 0;
  int burst_second = 0;
  int bursts_started = 0;
  real hold_until_ns = 0.0;
  bit hold_engaged = 1'b0;

  // pass-through history by edge
  logic [512:0] pt_history [0:3];

  // core resets
  bit reset_planned = 1'b1;
  bit rst_previous = 1'b0;
  bit power_up_done = 1'b0;
  bit senders_reset = 1'b1;
  int rst_release_edge = -10;
  int core_reset_count = 0;
  int reset_event = 0;
  int reset_phase = 0;
  int reset_count = 0;
  int reset_release = 0;
  int reset_trigger_edge = 0;
  int reset_next_block = 0;

  // parameter tables
  int core_table = -1;
  real settle_ns = 0.0;
  int ring_table = -1;
  int ring_updates = 0;
  real last_update_ns = 0.0;
  real shift_allowed_ns = 0.0;
  int table_switches = 0;
  int expected_switches = 0;
  bit ring_program_done = 1'b0;
  bit ring_known = 1'b0;
  int blocks_before_final_update = -1;
  logic [RING_BITS-1:0] ring_model = '0;

  // ring reset trials
  int trial_state = TRIAL_IDLE;
  int trials_done = 0;
  int trial_offset = 0;
  real trial_edge_ns = 0.0;
  real trial_release_ns = 0.0;
  bit trial_ready_seen = 1'b0;
  int trial_copies = 0;
  int trial_next [0:1];

  // stall offset passes
  int offset_pass = 0;
  int pass_state = PASS_WAIT_SETS;
  int pass_count = 0;
  int pass_release = 0;
  int pass_anchor = 0;
  int pass_first = 0;
  int pass_blocks = 0;
  int pass_beats = 0;
  int pass_holds = 0;
  bit pass_level_seen = 1'b0;
  int send_limit = MAX_STREAM;
  int reference_length = 0;
  logic [TRACE_BITS-1:0] reference_trace [0:MAX_TRACE-1];
  int reference_beat_edge [0:16*MAX_RECORDS-1];
  int reference_last_edge [0:MAX_RECORDS-1];
  logic [63:0] quiet_offsets = '0;
  logic [63:0] waiting_offsets = '0;

  // snapshot rewrites under a read
  int rewrite_first_edge [0:MAX_STREAM-1];
  int rewrites_done = 0;

  // snapshots sent late, with blocks of other slots behind them
  int late_first_edge [0:MAX_STREAM-1];
  int late_job = -1;
  bit late_held = 1'b0;
  int late_armed_edge = 0;
  int late_still = 0;
  int late_longest = 0;
  int late_beats = 0;
  int late_done = 0;
  int late_wait_max = 0;

  // beats of an abandoned transfer after a core reset
  int res_stray_left = 0;
  bit res_stray = 1'b0;
  int ctx_stray_left = 0;
  bit ctx_stray = 1'b0;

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

  function automatic int ready_draw(input int limit);
    ready_seed = xorshift(ready_seed);
    return int'(ready_seed % limit);
  endfunction

  // vector access
  function automatic int record_base(input int stream);
    return record_addr[stream_record[stream]];
  endfunction

  function automatic logic [127:0] header_of(input int stream);
    return vec[record_base(stream)];
  endfunction

  function automatic int slot_of(input int stream);
    logic [127:0] header = header_of(stream);
    return int'(header[2:0]);
  endfunction

  function automatic int content_of(input int stream);
    return record_content[stream_record[stream]];
  endfunction

  function automatic int table_of(input int stream);
    return record_table[stream_record[stream]];
  endfunction

  function automatic int file_of(input int stream);
    return record_file[stream_record[stream]];
  endfunction

  task automatic add_stream(input int record);
    if (stream_total >= MAX_STREAM) fail("more blocks than the bench can track");
    stream_record[stream_total] = record;
    stream_total++;
  endtask

  // files are placed one after another, each with its header, sets and records
  task automatic load_file(input int f, inout int next_word);
    string path = $sformatf("%s/%s.memh", case_folder, file_names[f]);
    int base = next_word;
    int blocks;
    int last_new [0:7];
    logic [127:0] header;

    $readmemh(path, vec, base);
    if (vec[base][127] !== 1'b0) fail($sformatf("no vectors in %s", path));
    blocks = int'(vec[base][15:0]);
    if (int'(vec[base][19:16]) != LANES)
      fail($sformatf("%s holds %0d candidates a block, the design has %0d", path, int'(vec[base][19:16]), LANES));
    if (blocks < 1 || LANES < 1 || LANES > 4
        || record_count + blocks > MAX_RECORDS || base + 17 + blocks * record_words > MAX_WORDS)
      fail($sformatf("bad vector header %h in %s", vec[base], path));
    if (vec[base + 9 + blocks * record_words - 1][127] !== 1'b0)
      fail($sformatf("%s is shorter than its header says", path));
    table_present[2 * f] = 1'b1;
    table_present[2 * f + 1] = vec[base][20];
    if (vec[base][20] && vec[base + 9 + blocks * record_words + 7][127] !== 1'b0)
      fail($sformatf("%s lacks its second table of sets", path));

    for (int slot = 0; slot < 8; slot++) begin
      last_new[slot] = -1;
      table_bits[2 * f][43 * slot +: 43] = vec[base + 1 + slot][42:0];
      table_bits[2 * f + 1][43 * slot +: 43] = vec[base + 9 + blocks * record_words + slot][42:0];
    end
    file_first[f] = record_count;
    file_blocks[f] = blocks;
    for (int b = 0; b < blocks; b++) begin
      int r = record_count + b;
      record_addr[r] = base + 9 + b * record_words;
      header = vec[record_addr[r]];
      if (header[78] && !table_present[2 * f + 1])
        fail($sformatf("block %0d of %s takes a second table that is missing", b, path));
      record_table[r] = 2 * f + int'(header[78]);
      record_file[r] = f;
      if (header[3] || last_new[header[2:0]] < 0) last_new[header[2:0]] = r;
      record_content[r] = last_new[header[2:0]];
    end
    record_count += blocks;
    next_word = base + 9 + blocks * record_words + (table_present[2 * f + 1] ? 8 : 0);
  endtask

  // setup
  initial begin
    int seed;
    int next_word;

    void'($value$plusargs("test=%s", test_name));
    next_word = 0;
    if ($value$plusargs("seed=%d", seed)) begin
      ready_seed = ready_seed ^ seed;
      gap_seed = gap_seed ^ (seed * 7919);
      noise_seed = noise_seed ^ (seed * 104729);
    end

    file_names[0] = "workload";
    case (test_name)
      "workload": ;
      "stall": random_ready = 1'b1;
      "core_reset": begin
        core_resets = 1'b1;
        snapshot_filler = 1'b1;
        passes = 2;
      end
      "ring_reset": begin
        ring_resets = 1'b1;
        passes = 2;
        file_names[1] = "reload";
        file_count = 2;
      end
      "stall_offsets": begin
        offset_ready = 1'b1;
        passes = OFFSET_PASSES;
      end
      "gaps": gaps = 1'b1;
      "reuse": begin
        file_names[0] = "reuse";
        file_names[1] = "rewrite";
        file_count = 2;
        rewrite_trials = 1'b1;
        // at three lanes the workload already makes the transform wait for a region, and
        // this run stays as released, so the late snapshots come at four lanes only
        if (LANES >= 4) begin
          file_names[2] = "late";
          file_count = 3;
          late_trials = 1'b1;
        end
      end
      "corner_cases": begin
        file_names[0] = "ties";
        file_names[1] = "extremes";
        file_names[2] = "boundary";
        file_names[3] = "uncoded";
        file_count = 4;
        random_ready_file = 1;
      end
      "dense": file_names[0] = "dense";
      "reload": begin
        file_names[0] = "reload";
        switch_holds = 1'b1;
        nudge_first_switch = 1'b1;
      end
      "snapshot_holds": begin
        hold_bursts = 1'b1;
        snapshot_filler = 1'b1;
        passes = 2;
      end
      "waiting_receiver": begin
        file_names[0] = "uncoded";
        waiting_receiver = 1'b1;
        passes = 3;
      end
      default: fail($sformatf("unknown test '%s'", test_name));
    endcase

    // bit 127 marks words the files did not fill
    for (int i = 0; i < MAX_WORDS; i++) vec[i] = {1'b1, 127'b0};
    for (int t = 0; t < 2 * MAX_FILES; t++) begin
      table_present[t] = 1'b0;
      table_bits[t] = '0;
    end
    for (int f = 0; f < file_count; f++) load_file(f, next_word);
    if (late_trials && file_blocks[2] != LATE_LEAD_BLOCKS + LATE_TRIALS * LATE_TRIAL_BLOCKS)
      fail($sformatf("%0d blocks in the late snapshot file", file_blocks[2]));
    if (offset_ready) begin
      pass_blocks = file_blocks[0];
      send_limit = 0;
    end

    // the ring reset trials draw their blocks from the second file as they go
    if (ring_resets) begin
      for (int p = 0; p < passes; p++)
        for (int b = 0; b < file_blocks[0]; b++) add_stream(b);
    end else if (test_name == "reload") begin
      for (int b = 0; b < file_blocks[0]; b++) add_stream(b);
      for (int b = 0; b < 24; b++) add_stream(b);
    end else begin
      for (int p = 0; p < passes; p++)
        for (int f = 0; f < file_count; f++)
          for (int b = 0; b < file_blocks[f]; b++) add_stream(file_first[f] + b);
    end
    for (int s = 1; s < stream_total; s++)
      if (table_of(s) != table_of(s - 1)) expected_switches++;

    for (int slot = 0; slot < 8; slot++) begin
      loaded_id[slot] = -1;
      loaded_edge[slot] = 0;
    end
    for (int d = 0; d < 4; d++) delays_drawn[d] = 0;
    trial_next[0] = 0;
    trial_next[1] = 0;
    for (int s = 0; s < MAX_STREAM; s++) begin
      block_state[s] = STATE_WAITING;
      first_residual_edge[s] = -1;
      first_level_edge[s] = -1;
      last_level_edge[s] = -1;
      sent_edge[s] = -1;
      rewrite_first_edge[s] = -1;
      late_first_edge[s] = -1;
    end
    for (int e = 0; e < MAX_EDGES; e++) held[e] = 1'b0;

    // edge 0 inputs
    pt_in_valid = 1'(noise());
    for (int w = 0; w < 16; w++) pt_in_data[32 * w +: 32] = noise();
    pt_history[0] = {pt_in_valid, pt_in_data};
    $display("test %s: %0d blocks of %0d candidates from %0d file(s), first %s/%s.memh, clk %0.3f ns",
             test_name, stream_total, LANES, file_count, case_folder, file_names[0], period_ns);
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
      #RING_HALF_NS ring_clk = 1'b1;
      #RING_HALF_NS ring_clk = 1'b0;
    end
  end

  // inputs change on the falling edge, half a period from any sampling edge, so that RTL,
  // zero-delay netlists and gated clocks all see settled values
  always @(negedge clk) begin
    if (!failed && !finishing) begin
      edge_index++;
      if (edge_index >= MAX_EDGES) fail("run longer than the bench's edge limit");
      check_outputs();
      if (trial_state == TRIAL_DRAIN) trial_drain();
      plan_reset();
      drive_residual();
      drive_snapshot();
      place_reset();
      plan_ready();
      rst_n = !reset_planned;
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

    if (trial_state == TRIAL_RELEASED && res_ready) trial_ready_seen = 1'b1;
    if (trial_state == TRIAL_NO_SETS && res_ready) fail("res_ready rose without a new ring_update");

    if (offset_ready && (pass_state == PASS_RUN || pass_state == PASS_TAIL)) trace_pass();
  endtask

  function automatic string port_text(input logic [TRACE_BITS-1:0] sample);
    return $sformatf("res_ready %b ctx_ready %b lvl_valid %b cand %0d last %b data %h ring_out %b", sample[583],
                     sample[582], sample[581], sample[580:579], sample[578], sample[63:0], sample[577]);
  endfunction

  // every port but scan_out, which the chains drive once they are stitched. The pass-through
  // counts from the second edge, and lvl_data from the first beat of the pass, before which
  // it shows the last word of the pass before
  task automatic trace_pass();
    int r = edge_index - pass_anchor;
    logic [TRACE_BITS-1:0] sample;
    logic [TRACE_BITS-1:0] mask = '1;
    logic [TRACE_BITS-1:0] expected;
    string note = "";

    sample = {res_ready, ctx_ready, lvl_valid, lvl_cand, lvl_last, ring_out, pt_out_valid, pt_out_data, lvl_data};
    if (lvl_valid) pass_level_seen = 1'b1;
    if (r >= MAX_TRACE) fail("stall offset pass longer than the bench's trace");
    if (offset_pass == 0) begin
      reference_trace[r] = sample;
    end else if (offset_pass == 1) begin
      if (r > reference_length) fail("quiet stalls made the pass longer than the reference");
      expected = reference_trace[r];
      if (!pass_level_seen) mask[63:0] = '0;
      if (r < 2) mask[576:64] = '0;
      if ((sample & mask) !== (expected & mask)) begin
        if ((sample[576:64] & mask[576:64]) !== (expected[576:64] & mask[576:64])) note = ", pass-through differs";
        fail($sformatf("quiet stalls changed the ports %0d cycles into the pass: %s, expected %s%s", r,
                       port_text(sample), port_text(expected), note));
      end
    end
  endtask

  // rst_n for the coming edge
  task automatic plan_reset();
    int n = edge_index;
    bit reset = 1'b0;

    if (!power_up_done) begin
      // the core reset run keeps rst_n low until the ring has sent its sets
      reset = n < POWER_UP_RESET_CYCLES
              || (core_resets && (ring_updates == 0 || $realtime < last_update_ns + 3.0 * RING_PERIOD_NS));
      if (!reset) power_up_done = 1'b1;
    end

    if (core_resets && reset_phase == 2) begin
      if (reset_count < reset_cycles_of(reset_event)) begin
        reset = 1'b1;
        reset_count++;
      end else begin
        reset_phase = 3;
        reset_count = 0;
        reset_release = n;
      end
    end

    if (offset_ready) plan_pass(reset);

    if (trial_state == TRIAL_IN_RESET) reset = 1'b1;
    if (trial_state == TRIAL_ARMED) begin
      if ($realtime + period_ns / 2.0 < trial_release_ns - 0.0005) reset = 1'b1;
      else begin
        trial_state = TRIAL_RELEASED;
        $display("ring reset trial %0d: rst_n rises %0.3f ns after the ring_rst_n edge (offset %0d, phase %0.2f)",
                 trials_done, $realtime + period_ns / 2.0 - trial_edge_ns, trial_offset,
                 ($realtime + period_ns / 2.0 - trial_release_ns) / period_ns);
      end
    end

    reset_planned = reset;
    if (!reset) senders_reset = 1'b0;
  endtask

  // each stall offset pass starts from a core reset, with the senders held until a fixed edge
  // after it and the noise restarted, so that every pass offers the same traffic to the same
  // design state
  task automatic plan_pass(inout bit reset);
    int n = edge_index;
    case (pass_state)
      PASS_WAIT_SETS: begin
        if (res_ready) begin
          pass_state = PASS_IN_RESET;
          pass_count = 0;
        end
      end
      PASS_IN_RESET: begin
        if (pass_count < PASS_RESET_CYCLES) begin
          reset = 1'b1;
          pass_count++;
        end else begin
          pass_state = PASS_SETTLE;
          pass_release = n;
        end
      end
      PASS_SETTLE: begin
        if (n >= pass_release + PASS_SETTLE_CYCLES) begin
          if (!res_ready || !ctx_ready) fail("links not ready when a stall offset pass starts");
          pass_state = PASS_RUN;
          pass_anchor = n;
          pass_first = offset_pass * pass_blocks;
          send_limit = pass_first + pass_blocks;
          pass_beats = 0;
          pass_holds = 0;
          pass_level_seen = 1'b0;
          noise_seed = PASS_NOISE_SEED;
        end
      end
      PASS_RUN: begin
        if (out_block == send_limit) begin
          pass_state = PASS_TAIL;
          pass_count = 0;
        end
      end
      PASS_TAIL: begin
        pass_count++;
        if (pass_count == PASS_TAIL_CYCLES) end_pass();
      end
      default: ;
    endcase
  endtask

  task automatic end_pass();
    int r = edge_index - pass_anchor;
    if (offset_pass == 1 && r != reference_length)
      fail($sformatf("pass with quiet stalls took %0d cycles, the reference %0d", r, reference_length));
    if (offset_pass == 2 && r != reference_length + pass_holds)
      fail($sformatf("pass with %0d held cycles took %0d cycles, the reference %0d", pass_holds, r,
                     reference_length));
    if (offset_pass == 0) reference_length = r;
    $display("stall offset pass %0d: %0d blocks in %0d cycles, %0d of them held", offset_pass, pass_blocks, r,
             pass_holds);
    offset_pass++;
    pass_state = offset_pass < OFFSET_PASSES ? PASS_IN_RESET : PASS_DONE;
    pass_count = 0;
  endtask

  function automatic int reset_cycles_of(input int event_index);
    case (event_index)
      1: return 3;
      2: return 5;
      3: return 3;
      default: return 4;
    endcase
  endfunction

  // seven resets of rst_n alone: the residual sender mid-block under a held lvl_ready, the
  // snapshot sender mid-snapshot, the residual sender between blocks, a first reset edge
  // that moves a block's last beat and then one that moves a snapshot's (each followed at
  // once by the next transfer), and two with both senders mid-transfer, which are reset
  // with the design and then a few beats after it. The last four wait until the first block
  // after the previous reset has been checked.
  function automatic bit reset_triggered();
    int n = edge_index;
    bit checked = reset_next_block < stream_total && block_state[reset_next_block] == STATE_DONE;
    case (reset_event)
      0: return first_level_edge[20] >= 0;
      1: return n >= reset_release + 100;
      2: return blocks_checked >= 50;
      3: return checked && blocks_checked >= 70;
      4, 5, 6: return checked;
      default: return 1'b0;
    endcase
  endfunction

  function automatic bit reset_placed();
    int last = RESIDUAL_BEATS - 1;
    case (reset_event)
      0: return res_beat != 0;
      1: return ctx_job >= 0 && ctx_beat != 0;
      2: return res_beat == 0 && !res_pending;
      3: return res_pending && res_beat == last && res_ready;
      4: return ctx_pending && ctx_beat == 15 && ctx_ready;
      5: return res_beat != 0 && (ctx_beat != 0 || edge_index >= reset_trigger_edge + 300);
      6: return res_beat != 0 && res_beat < last - STRAY_RESIDUAL_BEATS && ctx_beat != 0
                && ctx_beat < 15 - STRAY_SNAPSHOT_BEATS;
      default: return 1'b0;
    endcase
  endfunction

  // starts a reset on the coming edge once the senders stand where the event wants them
  task automatic place_reset();
    int n = edge_index;
    int hold_cycles = reset_event == 0 ? 24 : 2;
    string residual_place;
    string snapshot_place;

    if (!core_resets || reset_event >= CORE_RESET_EVENTS || !power_up_done) return;

    if (reset_phase == 0 && reset_triggered()) begin
      reset_phase = 1;
      reset_count = 0;
      reset_trigger_edge = n;
      res_pause = reset_event == 2;
    end

    if (reset_phase == 1) begin
      if (n > reset_trigger_edge + PLACE_LIMIT)
        fail($sformatf("core reset %0d could not be placed", reset_event));
      if (reset_event <= 2 && reset_count < hold_cycles) reset_count++;
      else if (reset_placed()) begin
        reset_phase = 2;
        reset_count = 1;
        reset_planned = 1'b1;
        residual_place = "between blocks";
        snapshot_place = "between snapshots";
        if (res_beat != 0) residual_place = "in a block";
        if (ctx_beat != 0) snapshot_place = "in a snapshot";
        if (reset_event == 3) residual_place = "on the last beat of a block";
        if (reset_event == 4) snapshot_place = ctx_junk ? "on the last beat of a junk snapshot"
                                                        : "on the last beat of a snapshot";
        $display("core reset %0d at edge %0d: residual sender %s, snapshot sender %s", reset_event, n,
                 residual_place, snapshot_place);
      end
    end
  endtask

  // lvl_ready for the coming edge
  task automatic plan_ready();
    int n = edge_index;
    bit ready = 1'b1;

    if (random_ready && ready_draw(10) == 0) ready = 1'b0;
    if (random_ready_file >= 0 && out_block < stream_total && file_of(out_block) == random_ready_file
        && ready_draw(10) == 0)
      ready = 1'b0;

    if (offset_ready && pass_state == PASS_RUN && offset_pass > 0) plan_offset(ready);

    if (hold_bursts) plan_burst(ready);

    // waits for lvl_valid, then 0 to 3 cycles more
    if (waiting_receiver) begin
      if (!lvl_valid) begin
        valid_run = 0;
        ready = 1'b0;
      end else begin
        if (valid_run == 0) begin
          valid_delay = ready_draw(4);
          delays_drawn[valid_delay]++;
        end
        ready = valid_run >= valid_delay;
        valid_run++;
      end
    end

    // the first reset comes under a held lvl_ready, the next two after a short hold
    if (core_resets && reset_event <= 2
        && ((reset_phase == 1 && (reset_event == 0 || reset_count < 2)) || reset_phase == 2)) ready = 1'b0;
    if (core_resets && reset_phase == 3) begin
      if (reset_event <= 2 && reset_count < 6) begin
        ready = 1'b0;
        reset_count++;
      end else begin
        reset_phase = 0;
        reset_event++;
        res_pause = 1'b0;
      end
    end

    if ($realtime < hold_until_ns) begin
      ready = 1'b0;
      if (lvl_valid) hold_engaged = 1'b1;
    end

    lvl_ready = ready;
  endtask

  // one cycle of low ready a block, at offset (b - 1) % 64 after the last beat of block b - 1.
  // Pass 1 takes the offsets at which no beat waited in the reference pass, pass 2 the others
  task automatic plan_offset(inout bit ready);
    int n = edge_index;
    int b = out_block - pass_first;
    int k;
    bit waits;

    if (b < 1 || b >= pass_blocks || last_level_edge[out_block - 1] < 0) return;
    k = (b - 1) % 64;
    if (n != last_level_edge[out_block - 1] + 1 + k) return;
    waits = reference_trace[reference_last_edge[b - 1] + 1 + k][581];
    if (waits != (offset_pass == 2)) return;
    if (waits && !lvl_valid) fail($sformatf("no level beat waited at offset %0d of block %0d", k, b));

    ready = 1'b0;
    if (waits) waiting_offsets[k] = 1'b1;
    else quiet_offsets[k] = 1'b1;
  endtask

  // one lvl_ready burst a block: 1 to 3 cycles from each level beat, then from each offset
  // after the previous block (often before lvl_valid rises), then longer, then two bursts
  // around one accepted beat
  task automatic plan_burst(inout bit ready);
    int n = edge_index;
    int b = out_block % BURST_BLOCKS;
    int quarter = b / (BURST_BLOCKS / 4);
    int beat = b % 16;
    bit start = 1'b0;

    if (burst_left > 0) begin
      ready = 1'b0;
      burst_left--;
      if (burst_left == 0 && burst_second > 0) burst_gap = 1;
      return;
    end
    if (burst_gap > 0) begin
      burst_gap = 0;
      burst_left = burst_second;
      burst_second = 0;
      return;
    end
    if (out_block <= burst_block || out_block >= stream_total) return;

    if (quarter == 1) begin
      start = out_block >= 1 && last_level_edge[out_block - 1] >= 0
              && n >= last_level_edge[out_block - 1] + 1 + (b * 21) % 64;
    end else begin
      start = lvl_valid && out_beat >= beat;
    end
    if (!start) return;

    burst_block = out_block;
    bursts_started++;
    case (quarter)
      0: burst_left = 1 + b / 16;
      1: burst_left = 4 + (b % 6) * 7;
      2: burst_left = 4 + (b % 5) * (b % 5) * 3;
      default: begin
        burst_left = 1 + b % 3;
        burst_second = 1 + (b / 3) % 3;
      end
    endcase
    ready = 1'b0;
    burst_left--;
    if (burst_left == 0 && burst_second > 0) burst_gap = 1;
  endtask

  // a trial parks the sender and lets the datapath drain before rst_n falls
  task automatic trial_drain();
    res_pause = 1'b1;
    if (!res_pending && res_beat == 0 && out_block == res_block && ctx_job < 0 && !ctx_pending)
      trial_state = TRIAL_IN_RESET;
  endtask

  function automatic bit block_can_start(input int stream);
    int slot = slot_of(stream);
    int role = rewrite_role(stream);
    if (role == 0 && (out_block != stream || edge_index < last_level_edge[stream - 1] + REWRITE_QUIET_CYCLES))
      return 1'b0;
    if (role == 1) return rewrite_first_edge[stream] >= 0 && rewrite_first_edge[stream] < edge_index;
    if (late_role(stream) == 1) return late_first_edge[stream] >= 0 && late_first_edge[stream] < edge_index;
    if (res_free_start) return 1'b1;
    return loaded_id[slot] == content_of(stream) && loaded_edge[slot] < edge_index;
  endfunction

  // rewrite trials come in threes: block B reads slot s, C takes a new snapshot of s, and D
  // takes another slot, whose snapshot follows the new one at once. B starts on an empty
  // datapath, so that its read falls on a known edge after its first residual beat. The even
  // trials rewrite s while B reads it, the odd ones just after. C starts as soon as the first
  // beat of its snapshot has moved, so that its read must wait for the rest. Some rewrites
  // send a beat every few cycles, and some pause after the first beat and then stream while
  // the read of C retries
  function automatic int rewrite_role(input int stream);
    if (!rewrite_trials || file_of(stream) != 1) return -1;
    return (stream_record[stream] - file_first[1]) % 3;
  endfunction

  function automatic int rewrite_trial(input int stream);
    return (stream_record[stream] - file_first[1]) / 3 % REWRITE_TRIALS;
  endfunction

  function automatic int rewrite_edge(input int stream);
    return first_residual_edge[stream - 1] < 0 ? -1
           : first_residual_edge[stream - 1] + REWRITE_READ_CYCLES + REWRITE_DELAYS[rewrite_trial(stream)];
  endfunction

  // late trials come in fives after three blocks that load slots 5 to 7: P reads slot s,
  // L takes a new snapshot of s, and F1 to F3 read slots 5 to 7 again. The first beat of
  // the new snapshot moves before L's first residual beat, and the rest is held back until
  // the residual link has stood still behind the followers. L waits at the rate unit while
  // it, F1 and F2 hold the three regions, so the transform must wait with F3
  function automatic int late_role(input int stream);
    int index;
    if (!late_trials || file_of(stream) != 2) return -1;
    index = stream_record[stream] - file_first[2] - LATE_LEAD_BLOCKS;
    return index < 0 ? -1 : index % LATE_TRIAL_BLOCKS;
  endfunction

  function automatic int late_trial(input int stream);
    return (stream_record[stream] - file_first[2] - LATE_LEAD_BLOCKS) / LATE_TRIAL_BLOCKS;
  endfunction

  // the trial ends when the link moves again after the release
  task automatic late_watch(input bit res_moves);
    int n = edge_index;
    int trial = late_trial(late_job);

    if (res_valid && !res_ready && !held[n]) late_still++;
    else late_still = 0;
    if (late_still > late_longest) late_longest = late_still;

    if (late_held) begin
      if (res_moves) late_beats++;
      if (late_still >= LATE_STILL[trial]) begin
        late_held = 1'b0;
      end else if (n - late_armed_edge > LATE_LIMIT) begin
        fail($sformatf("late snapshot trial %0d: %0d residual beats moved in %0d cycles after block %0d's first snapshot beat, and the link never stood still for %0d, so the transform did not wait for a region",
                       trial, late_beats, LATE_LIMIT, late_job, LATE_STILL[trial]));
      end
    end else if (res_moves) begin
      $display("late snapshot trial %0d: %0d residual beats moved, then the link stood still for %0d cycles, the last %0d after the release",
               trial, late_beats, late_longest, late_longest - LATE_STILL[trial]);
      if (late_longest > late_wait_max) late_wait_max = late_longest;
      late_done++;
      late_job = -1;
    end
  endtask

  // the last blocks before a switch also wait until the next table is in the ring, so
  // that they are still in the datapath when it is sent
  function automatic bit table_ready(input int stream);
    if (table_of(stream) != core_table || $realtime + period_ns / 2.0 < settle_ns) return 1'b0;
    for (int t = stream + 1; t <= stream + SWITCH_LEAD_BLOCKS && t < stream_total; t++)
      if (table_of(t) != core_table) return ring_table == table_of(t);
    return 1'b1;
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

  function automatic int first_unstarted();
    return res_block + ((res_pending || res_beat > 0) ? 1 : 0);
  endfunction

  task automatic present_residual(input int stream, input int beat);
    logic [127:0] header = header_of(stream);
    int cand = beat / 8;
    res_valid = 1'b1;
    res_data = vec[record_base(stream) + 17 + beat][87:0];
    res_mvbits = beat % 8 == 0 ? header[4 + 8 * cand +: 8] : 8'(noise());
    res_slot = beat == 0 ? header[2:0] : 3'(noise());
    res_first = beat == 0;
    res_last = beat == RESIDUAL_BEATS - 1;
    res_pending = 1'b1;
  endtask

  // a beat of an abandoned block, sent after the core reset
  task automatic present_stray_residual();
    res_valid = 1'b1;
    res_data = 88'({noise(), noise(), noise()});
    res_mvbits = 8'(noise());
    res_slot = 3'(noise());
    res_first = 1'b0;
    res_last = 1'b0;
    res_stray = 1'b1;
    res_pending = 1'b1;
  endtask

  task automatic drive_residual();
    if (res_pending) return;
    res_valid = 1'b0;
    if ((senders_reset && reset_planned) || (res_wait_ready && !res_ready)) begin
    end else if (res_stray_left > 0) begin
      present_stray_residual();
    end else if (res_gap > 0) begin
      res_gap--;
    end else if (res_beat > 0) begin
      present_residual(res_block, res_beat);
    end else if (res_block < stream_total && res_block < send_limit && !res_pause && block_can_start(res_block)
                 && table_ready(res_block)) begin
      present_residual(res_block, 0);
    end
    if (res_valid) res_wait_ready = 1'b0;
    if (!res_valid && gaps) begin
      res_data = 88'({noise(), noise(), noise()});
      res_first = 1'(noise());
      res_last = 1'(noise());
    end
  endtask

  task automatic present_stray_snapshot();
    ctx_valid = 1'b1;
    ctx_data = {noise(), noise()};
    ctx_slot = 3'(noise());
    ctx_first = 1'b0;
    ctx_last = 1'b0;
    ctx_stray = 1'b1;
    ctx_pending = 1'b1;
  endtask

  task automatic present_snapshot(input int beat);
    ctx_valid = 1'b1;
    ctx_data = ctx_junk ? {noise(), noise()} : vec[record_base(ctx_job) + 1 + beat][63:0];
    ctx_slot = beat == 0 ? 3'(ctx_slot_of_job) : 3'(noise());
    ctx_first = beat == 0;
    ctx_last = beat == 15;
    ctx_pending = 1'b1;
  endtask

  // junk goes to the slot whose next reader is furthest off, once its last reader has
  // started its output, and the real snapshot is sent again before that next reader
  function automatic int junk_slot();
    int start = first_unstarted();
    int best = -1;
    int best_next = -1;
    for (int slot = 0; slot < 8; slot++) begin
      int next = stream_total + 8;
      int last = -1;
      bit allowed;
      for (int t = start; t < stream_total; t++)
        if (slot_of(t) == slot) begin
          next = t;
          break;
        end
      for (int p = start - 1; p >= 0; p--)
        if (slot_of(p) == slot) begin
          last = p;
          break;
        end
      allowed = last < 0 || block_state[last] == STATE_DROPPED
                || (first_level_edge[last] >= 0 && first_level_edge[last] < edge_index);
      if (allowed && next >= start + 2 && next > best_next) begin
        best = slot;
        best_next = next;
      end
    end
    if (best >= 0 && best_next < snap_next) snap_next = best_next;
    return best;
  endfunction

  task automatic drive_snapshot();
    int slot;
    if (ctx_pending) return;
    ctx_valid = 1'b0;
    if ((senders_reset && reset_planned) || (ctx_wait_ready && !ctx_ready)) begin
    end else if (ctx_stray_left > 0) begin
      present_stray_snapshot();
    end else if (late_held) begin
    end else if (ctx_gap > 0) begin
      ctx_gap--;
    end else if (ctx_job >= 0) begin
      present_snapshot(ctx_beat);
    end else begin
      while (snap_next < stream_total && snap_next < send_limit && ctx_job < 0) begin
        if (loaded_id[slot_of(snap_next)] == content_of(snap_next)) snap_next++;
        else if (rewrite_role(snap_next) == 1) begin
          if (rewrite_edge(snap_next) < 0 || edge_index < rewrite_edge(snap_next)) break;
          ctx_job = snap_next;
          ctx_slot_of_job = slot_of(snap_next);
          ctx_junk = 1'b0;
          ctx_beat = 0;
          present_snapshot(0);
        end else if (rewrite_allowed(snap_next)) begin
          ctx_job = snap_next;
          ctx_slot_of_job = slot_of(snap_next);
          ctx_junk = 1'b0;
          ctx_beat = 0;
          present_snapshot(0);
        end else break;
      end
      if (ctx_job < 0 && snapshot_filler && res_block < stream_total) begin
        slot = junk_slot();
        if (slot >= 0) begin
          ctx_job = 0;
          ctx_slot_of_job = slot;
          ctx_junk = 1'b1;
          ctx_beat = 0;
          present_snapshot(0);
        end
      end
    end
    if (ctx_valid) ctx_wait_ready = 1'b0;
    if (!ctx_valid && gaps) begin
      ctx_data = {noise(), noise()};
      ctx_first = 1'(noise());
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
    bit res_moves = res_valid && res_ready;
    bit ctx_moves = ctx_valid && ctx_ready;

    if (lvl_moves) check_level_beat();
    lvl_stalled = lvl_valid && !lvl_ready && rst_n;
    lvl_stalled_beat = {lvl_valid, lvl_cand, lvl_last, lvl_data};
    held[n] = lvl_valid && !lvl_ready && rst_n;
    if (held[n] && ctx_moves) writes_under_hold++;
    if (held[n] && offset_ready && pass_state == PASS_RUN) pass_holds++;

    if (late_job >= 0) late_watch(res_moves);
    if (res_moves) residual_moved();
    if (ctx_moves) snapshot_moved();
    if (lvl_moves || res_moves || ctx_moves || ring_shifting) last_progress = n;
    if (lvl_moves || out_block >= res_block) last_output = n;
    if (n - last_output > PROGRESS_LIMIT)
      fail($sformatf("no level beat for %0d cycles with block %0d sent", PROGRESS_LIMIT, out_block));
    if (n - last_progress > PROGRESS_LIMIT)
      fail($sformatf("no beat moved for %0d cycles (next block %0d, next level block %0d)",
                     PROGRESS_LIMIT, res_block, out_block));

    if (!rst_n && rst_previous) apply_core_reset();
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
    expected = vec[base + 17 + RESIDUAL_BEATS + out_beat][63:0];
    if (lvl_data !== expected || lvl_cand !== header[37:36] || lvl_last !== (out_beat == 15))
      fail($sformatf("block %0d (%s block %0d) beat %0d: data %h cand %0d last %b, expected %h cand %0d last %b",
                     out_block, file_names[file_of(out_block)],
                     stream_record[out_block] - file_first[file_of(out_block)], out_beat, lvl_data,
                     lvl_cand, lvl_last, expected, header[37:36], out_beat == 15));

    if (offset_ready && pass_state == PASS_RUN) pass_beat();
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

  // a held cycle costs the level stream exactly one cycle, and nothing else does
  task automatic pass_beat();
    int r = edge_index - pass_anchor;
    if (offset_pass == 0) begin
      reference_beat_edge[pass_beats] = r;
      if (out_beat == 15) reference_last_edge[out_block - pass_first] = r;
    end else if (r != reference_beat_edge[pass_beats] + pass_holds) begin
      fail($sformatf("level beat %0d of pass %0d moved %0d cycles into it, the reference's %0d and %0d held",
                     pass_beats, offset_pass, r, reference_beat_edge[pass_beats], pass_holds));
    end
    pass_beats++;
  endtask

  task automatic residual_moved();
    int n = edge_index;

    res_pending = 1'b0;
    if (res_stray) begin
      res_stray = 1'b0;
      res_stray_left--;
      return;
    end
    if (res_beat == 0) begin
      res_free_start = 1'b0;
      if (!res_discard) begin
        block_state[res_block] = STATE_SENDING;
        first_residual_edge[res_block] = n;
      end
    end
    if (res_beat == RESIDUAL_BEATS - 1) begin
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
    int slot = ctx_slot_of_job;

    ctx_pending = 1'b0;
    if (ctx_stray) begin
      ctx_stray = 1'b0;
      ctx_stray_left--;
      return;
    end
    if (ctx_beat == 0) loaded_id[slot] = -1;
    if (ctx_beat == 0 && !ctx_junk && rewrite_role(ctx_job) == 1) begin
      if (n != rewrite_edge(ctx_job))
        fail($sformatf("rewrite of slot %0d moved its first beat on edge %0d, not %0d", slot, n,
                       rewrite_edge(ctx_job)));
      rewrite_first_edge[ctx_job] = n;
      rewrites_done++;
    end
    if (ctx_beat == 0 && !ctx_junk && late_role(ctx_job) == 1) begin
      late_first_edge[ctx_job] = n;
      late_job = ctx_job;
      late_held = 1'b1;
      late_armed_edge = n;
      late_still = 0;
      late_longest = 0;
      late_beats = 0;
    end
    if (ctx_beat == 15) begin
      if (ctx_junk) junk_snapshots++;
      else if (!ctx_discard) begin
        loaded_id[slot] = content_of(ctx_job);
        loaded_edge[slot] = n;
        snap_next = ctx_job + 1;
      end
      ctx_discard = 1'b0;
      ctx_junk = 1'b0;
      ctx_job = -1;
      ctx_beat = 0;
      if (gaps && gap_draw(3) == 0) ctx_gap = 1 + gap_draw(40);
    end else begin
      ctx_beat++;
      if (gaps && gap_draw(4) == 0) ctx_gap = 1 + gap_draw(4);
      if (!ctx_junk && rewrite_role(ctx_job) == 1)
        ctx_gap = ctx_beat == 1 ? REWRITE_PAUSES[rewrite_trial(ctx_job)] : REWRITE_GAPS[rewrite_trial(ctx_job)];
      if (!ctx_junk && late_role(ctx_job) == 1) ctx_gap = LATE_GAPS[late_trial(ctx_job)];
    end
  endtask

  // the first edge of a reset drops every block and snapshot with a moved beat. A sender
  // that is not reset finishes its transfer for the design to discard
  task automatic apply_core_reset();
    int next_block;
    bit abandon = core_resets && (reset_event == 5 || reset_event == 6) && reset_phase == 2;

    for (int s = out_block; s <= res_block && s < stream_total; s++) begin
      if (block_state[s] == STATE_SENDING || block_state[s] == STATE_SENT) begin
        block_state[s] = STATE_DROPPED;
        blocks_dropped++;
      end
    end

    next_block = res_beat > 0 ? res_block + 1 : res_block;
    if (abandon && reset_event == 6) begin
      res_stray_left = STRAY_RESIDUAL_BEATS;
      ctx_stray_left = STRAY_SNAPSHOT_BEATS;
    end
    if (abandon) begin
      if (res_beat > 0) res_block++;
      res_beat = 0;
      res_pending = 1'b0;
      ctx_job = -1;
      ctx_beat = 0;
      ctx_junk = 1'b0;
      ctx_pending = 1'b0;
      senders_reset = 1'b1;
      res_wait_ready = 1'b1;
      ctx_wait_ready = 1'b1;
    end else begin
      if (res_beat > 0) res_discard = 1'b1;
      if (ctx_beat > 0) ctx_discard = 1'b1;
    end
    res_gap = 0;
    ctx_gap = 0;
    res_free_start = 1'b1;

    for (int slot = 0; slot < 8; slot++) loaded_id[slot] = -1;
    snap_next = next_block;
    reset_next_block = next_block;
    out_block = next_block;
    out_beat = 0;
    lvl_stalled = 1'b0;
    core_reset_count++;
  endtask

  // completion and figures
  task automatic check_end();
    bit done;

    done = res_block == stream_total && !res_pending && out_block == stream_total && ring_program_done
           && (!core_resets || reset_event == CORE_RESET_EVENTS) && trial_state == TRIAL_IDLE
           && (!offset_ready || pass_state == PASS_DONE);
    if (!done) return;
    drain_count++;
    if (drain_count < DRAIN_CYCLES) return;

    if (blocks_checked + blocks_dropped != stream_total)
      fail($sformatf("%0d blocks checked and %0d dropped of %0d", blocks_checked, blocks_dropped, stream_total));
    if (core_resets && (core_reset_count != CORE_RESET_EVENTS || blocks_checked < stream_total / 2))
      fail($sformatf("core resets %0d, blocks checked %0d", core_reset_count, blocks_checked));
    if (ring_resets && (blocks_before_final_update < 0 || blocks_checked - blocks_before_final_update < 8))
      fail("too few blocks after the last ring update");
    if (ring_resets && trials_done != TRIALS) fail($sformatf("%0d of %0d ring reset trials", trials_done, TRIALS));
    if (table_switches != expected_switches)
      fail($sformatf("%0d table switches, expected %0d", table_switches, expected_switches));
    if (offset_ready && (quiet_offsets | waiting_offsets) != '1)
      fail($sformatf("stall offsets not all reached: %h without a waiting beat, %h with one", quiet_offsets,
                     waiting_offsets));
    if (hold_bursts && (bursts_started != stream_total || writes_under_hold < stream_total))
      fail($sformatf("%0d bursts of %0d blocks, %0d snapshot beats under a hold", bursts_started,
                     stream_total, writes_under_hold));
    if (rewrite_trials && rewrites_done != file_blocks[1] / 3)
      fail($sformatf("%0d of %0d snapshot rewrite trials", rewrites_done, file_blocks[1] / 3));
    if (late_trials && late_done != LATE_TRIALS) fail($sformatf("%0d of %0d late snapshot trials", late_done, LATE_TRIALS));
    if (waiting_receiver && (delays_drawn[0] == 0 || delays_drawn[1] == 0 || delays_drawn[2] == 0
                             || delays_drawn[3] == 0))
      fail("receiver delays not all drawn");

    if (waiting_receiver) check_waiting_cost();
    if (test_name == "workload") report_block_cycles();
    if (test_name == "stall") report_stall();
    if (ring_resets) $display("%0d of %0d ring reset trials kept the sets", trial_copies, TRIALS);
    if (rewrite_trials) $display("%0d snapshot rewrites timed against reads of the same slot", rewrites_done);
    if (late_trials)
      $display("%0d late snapshots, the residual link stood still for up to %0d cycles while the transform waited",
               late_done, late_wait_max);
    if (offset_ready)
      $display("%0d offsets without a waiting beat left every port as in the reference, %0d with one cost a cycle",
               $countones(quiet_offsets), $countones(waiting_offsets));
    if (hold_bursts)
      $display("%0d junk snapshots, %0d snapshot beats moved under a hold", junk_snapshots, writes_under_hold);
    $display("%0d blocks checked, %0d dropped, %0d core resets, %0d ring updates, %0d table switches",
             blocks_checked, blocks_dropped, core_reset_count, ring_updates, table_switches);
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

  // the waiting receiver costs the datapath only the cycles in which a beat waited
  task automatic check_waiting_cost();
    int first = WARM_UP_BLOCKS;
    int last = stream_total - 1;
    int window = last_level_edge[last] - last_level_edge[first];
    int stalls = 0;
    for (int e = last_level_edge[first]; e < last_level_edge[last]; e++) stalls += held[e];
    $display("%0d cycles for %0d blocks with %0d cycles of a waiting beat", window, last - first, stalls);
    if (window > 64 * (last - first) + stalls)
      fail($sformatf("%0d cycles for %0d blocks, more than 64 a block and %0d held", window, last - first, stalls));
  endtask

  // a stalled cycle is one with a level beat waiting and lvl_ready low
  task automatic report_stall();
    int first = WARM_UP_BLOCKS;
    int last = stream_total - 1;
    int window = last_level_edge[last] - last_level_edge[first];
    int stalls = 0;
    real lost;
    for (int e = last_level_edge[first]; e < last_level_edge[last]; e++) stalls += held[e];
    lost = real'(window) / 64.0 - real'(last - first);
    $display("FIGURE stall_cycles %0d", stalls);
    $display("FIGURE stall_lost_blocks %0f", lost);
  endtask

  // ring_clk domain: one step before every rising edge
  task automatic ring_cycle(input bit reset, input bit shift, input bit update, input bit data);
    @(negedge ring_clk);
    while (failed || finishing) @(negedge ring_clk);
    if (ring_known && ring_out !== ring_model[0])
      fail($sformatf("ring_out %b, expected %b", ring_out, ring_model[0]));

    ring_seed = xorshift(ring_seed);
    ring_rst_n = !reset;
    ring_shift = shift;
    ring_update = update;
    ring_in = shift ? data : ring_seed[0];
    ring_shifting = shift;
    if (update) begin
      ring_updates++;
      last_update_ns = $realtime + RING_HALF_NS;
      shift_allowed_ns = last_update_ns + SETTLE_RING_CYCLES * RING_PERIOD_NS;
    end

    if (reset) begin
      ring_model = '0;
      ring_known = 1'b1;
    end else if (shift) begin
      ring_model = {data, ring_model[RING_BITS-1:1]};
    end
  endtask

  task automatic ring_idle(input int cycles);
    repeat (cycles) ring_cycle(1'b0, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_reset_pulse();
    repeat (RING_RESET_CYCLES) ring_cycle(1'b1, 1'b0, 1'b0, 1'b0);
  endtask

  task automatic ring_send(input logic [RING_BITS-1:0] bits);
    for (int i = 0; i < RING_BITS; i++) ring_cycle(1'b0, 1'b1, 1'b0, bits[i]);
  endtask

  task automatic ring_send_update();
    ring_cycle(1'b0, 1'b0, 1'b1, 1'b0);
  endtask

  // the core may take a table from the update on, and blocks may use it 9 ring cycles later
  task automatic ring_take(input int table_index, input bit settle);
    core_table = table_index;
    settle_ns = settle ? last_update_ns + SETTLE_RING_CYCLES * RING_PERIOD_NS : 0.0;
  endtask

  initial begin : ring_program
    ring_reset_pulse();
    ring_table = table_of(0);
    ring_send(table_bits[ring_table]);
    ring_take(ring_table, 1'b0);
    ring_send_update();
    if (ring_resets) begin
      ring_reset_stages();
      ring_reset_trials();
    end
    ring_program_done = 1'b1;
    serve_tables();
  end

  // the next table is shifted in while the current one flows, and updated once the sender
  // stands at its first block. The first reload switch goes in one bit short and is
  // updated, then moved one bit and updated again while that transfer is in flight, so the
  // core must end on the copy of the held update
  task automatic serve_tables();
    int next;
    int target;
    int in_flight;
    bit nudge;
    forever begin
      next = -1;
      for (int t = first_unstarted(); t < stream_total; t++)
        if (table_of(t) != core_table) begin
          next = t;
          break;
        end
      if (next < 0) ring_idle(1);
      else begin
        target = table_of(next);
        nudge = nudge_first_switch && table_switches == 0;
        if (ring_table != target) begin
          while ($realtime + RING_HALF_NS < shift_allowed_ns) ring_idle(1);
          ring_send(nudge ? {table_bits[target][RING_BITS-2:0], 1'b0} : table_bits[target]);
          ring_table = target;
        end
        while (first_unstarted() != next) ring_idle(1);
        if (switch_holds) begin
          hold_engaged = 1'b0;
          hold_until_ns = 1.0e12;
          for (int wait_cycles = 0; wait_cycles < 20 && !hold_engaged; wait_cycles++) ring_idle(1);
          if (!hold_engaged) fail("no level beat waited under the hold before a table switch");
        end
        ring_send_update();
        if (nudge) begin
          ring_cycle(1'b0, 1'b1, 1'b0, table_bits[target][RING_BITS-1]);
          ring_send_update();
        end
        ring_take(target, 1'b1);
        table_switches++;
        $display("table %0d updated at %0.3f ns for block %0d, %0d blocks checked", target, last_update_ns,
                 next, blocks_checked);
        if (switch_holds) begin
          hold_until_ns = table_switches == 1 ? settle_ns : last_update_ns + 40.0 * RING_PERIOD_NS;
          while ($realtime + RING_PERIOD_NS < settle_ns) ring_idle(1);
          in_flight = 0;
          for (int s = 0; s < next; s++) in_flight += block_state[s] == STATE_SENT;
          $display("%0d blocks of the old table in the datapath when the copy landed", in_flight);
          if (in_flight < 2) fail("too few blocks of the old table in the datapath at the copy");
        end
      end
    end
  endtask

  // same sets again with a held second update, then a ring reset under a held lvl_ready
  task automatic ring_reset_stages();
    while (blocks_checked < 8) ring_idle(1);
    ring_idle(8);
    ring_send(table_bits[ring_table]);
    ring_send_update();
    ring_send_update();
    ring_idle(20);

    hold_engaged = 1'b0;
    hold_until_ns = $realtime + 400.0 * period_ns;
    for (int wait_cycles = 0; wait_cycles < 20 && !hold_engaged; wait_cycles++) ring_idle(1);
    ring_idle(3);
    $display("ring reset at %0.3f ns with %0d blocks checked", $realtime + RING_HALF_NS, blocks_checked);
    ring_reset_pulse();
    ring_send(table_bits[ring_table]);
    ring_send_update();
    blocks_before_final_update = blocks_checked;
  endtask

  // rst_n rises -8 to +3 clk cycles from the ring_rst_n edge, then -3 to 0 at early and
  // late phases, while a transfer waits for the core. The two tables alternate, so that a
  // cleared or stale copy shows in the levels
  task automatic ring_reset_trials();
    int target;
    int extra;
    real phase;
    real edge_ns;
    real want;
    real offset_ns;

    while (res_block < stream_total || out_block < stream_total) ring_idle(1);
    for (int k = 0; k < TRIALS; k++) begin
      target = 2 + k % 2;
      trial_offset = k < 12 ? k - 8 : (k - 12) % 4 - 3;
      want = k < 12 ? 0.5 : (k < 16 ? 0.1 : 0.9);
      trial_state = TRIAL_DRAIN;
      while (trial_state != TRIAL_IN_RESET) ring_idle(1);

      core_table = -1;
      ring_send(table_bits[target]);
      ring_table = target;
      ring_send_update();
      ring_idle(2);

      // ring edge for the wanted phase
      extra = 2;
      for (int tries = 0; tries < 200; tries++) begin
        edge_ns = $realtime + RING_HALF_NS + RING_PERIOD_NS * (extra + tries + 1);
        offset_ns = edge_ns + trial_offset * period_ns;
        phase = $ceil(offset_ns / period_ns - 0.5 - 1.0e-6) + 0.5 - offset_ns / period_ns;
        if (phase - want < 0.05 && want - phase < 0.05) begin
          extra = extra + tries;
          break;
        end
      end
      trial_edge_ns = $realtime + RING_HALF_NS + RING_PERIOD_NS * (extra + 1);
      trial_release_ns = trial_edge_ns + trial_offset * period_ns;
      trial_ready_seen = 1'b0;
      trial_state = TRIAL_ARMED;
      ring_idle(extra);
      ring_reset_pulse();
      ring_idle(12);
      if (trial_state != TRIAL_RELEASED) fail("rst_n did not rise in its ring reset trial");

      if (trial_ready_seen) trial_copies++;
      $display("ring reset trial %0d: the core %s", k,
               trial_ready_seen ? "took the sets that the ring last sent" : "holds no sets, which are sent again");
      if (!trial_ready_seen) begin
        trial_state = TRIAL_NO_SETS;
        ring_send(table_bits[target]);
        trial_state = TRIAL_IDLE;
        ring_send_update();
      end
      ring_take(target, 1'b0);
      for (int b = 0; b < TRIAL_BLOCKS; b++) begin
        int side = target - 2;
        int first = file_first[1];
        int record;
        do begin
          record = first + trial_next[side];
          trial_next[side] = (trial_next[side] + 1) % file_blocks[1];
        end while (record_table[record] != target);
        add_stream(record);
      end
      trial_state = TRIAL_IDLE;
      trials_done++;
      res_pause = 1'b0;
      while (res_block < stream_total || out_block < stream_total) ring_idle(1);
    end
  endtask

endmodule
