Release 1.2, bench: the patched copy reads its own vectors. corner_cases also plays
exclusion.memh, whose single cases set up each part of the exclusion rule. The stall and
core reset runs end with its sequence, in which every block's winner changes if its
flags mix with those of the block before or after it, and the last core reset falls in
one of those blocks. The file ends with a block for each bit in which a rate one bit
short of 255 has the lowest total and no candidate is excluded, so a flag compare that
also matches that rate moves the win. The generator writes exclusion.memh at both lane
counts.

diff -ruN a/model/gen_cases.py b/model/gen_cases.py
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -10,7 +10,8 @@
       header               [2:0] slot, [3] the slot's snapshot must be sent before
                            the block, [35:4] mvbits (8 bits a candidate, candidate 0
                            lowest), [37:36] winner, [77:38] winner's total, [78] the
-                           block takes the second table
+                           block takes the second table, [79] the block belongs to the
+                           sequence that the stall and core reset runs append
       16 words             the snapshot of the slot, words 0 to 15
       8 LANES words        residual beats in link order, res_data in [87:0]
       16 words             expected level beats, lvl_data in [63:0]
@@ -72,8 +73,9 @@
         self.table = 0
         self.sent = [None] * 8
         self.records = []
+        self.sequence = []
 
-    def add(self, slot, snapshot, residuals, mvbits):
+    def add(self, slot, snapshot, residuals, mvbits, sequence=False):
         assert len(residuals) == self.lanes
         params = (self.reload_sets if self.table else self.param_sets)[slot]
         winner, levels, totals = fdu_model.run_block(residuals, mvbits, snapshot, params)
@@ -81,13 +83,16 @@
         self.sent[slot] = list(snapshot)
         self.records.append((slot, new, list(snapshot), residuals, mvbits, winner, levels,
                              totals[winner], self.table))
+        self.sequence.append(sequence)
         return winner, totals
 
     def words(self):
         out = [len(self.records) | (self.lanes << 16) | (int(self.reload_sets is not None) << 20)]
         out += [fdu_model.pack_set(p) for p in self.param_sets]
-        for slot, new, snapshot, residuals, mvbits, winner, levels, total, table in self.records:
+        for record, sequence in zip(self.records, self.sequence):
+            slot, new, snapshot, residuals, mvbits, winner, levels, total, table = record
             header = slot | (int(new) << 3) | (winner << 36) | (total << 38) | (table << 78)
+            header |= int(sequence) << 79
             for k, bits in enumerate(mvbits):
                 header |= bits << (4 + 8 * k)
             out.append(header)
@@ -656,6 +661,226 @@
     return case
 
 
+def chosen(flags, totals):
+    return min(range(len(totals)), key=lambda k: (flags[k], totals[k], k))
+
+
+def spliced(own, other):
+    """own's exclusion flags with a first or a last run of lanes taken from other, as a lane
+    that had loaded its next block, or still held its last one, would present them."""
+    lanes = len(own)
+    mixes = set()
+    for count in range(1, lanes + 1):
+        mixes.add(tuple(other[:count]) + tuple(own[count:]))
+        mixes.add(tuple(own[:lanes - count]) + tuple(other[lanes - count:]))
+    mixes.discard(tuple(own))
+    return mixes
+
+
+def flag_bound(flags, totals, other):
+    """Every splice of other's flags into this block changes its winner."""
+    winner = chosen(flags, totals)
+    return all(chosen(mix, totals) != winner for mix in spliced(flags, other))
+
+
+def sequence_states(rng, lanes, count):
+    """count (flags, ranks) pairs in which two neighbours differ in two lanes or more, and
+    each block's winner changes when its flags are spliced with either neighbour's. Every
+    block has an excluded candidate that would win without its flag. Half the steps go to
+    opposite flags in every lane where the walk allows it."""
+    states = [(flags, ranks) for flags in itertools.product((0, 1), repeat=lanes)
+              for ranks in itertools.permutations(range(lanes))
+              if chosen(flags, ranks) != chosen([0] * lanes, ranks)]
+
+    def linked(a, b):
+        return (sum(x != y for x, y in zip(a[0], b[0])) >= 2
+                and flag_bound(a[0], a[1], b[0]) and flag_bound(b[0], b[1], a[0]))
+
+    following = {state: [other for other in states if linked(state, other)] for state in states}
+
+    # some states only lead to each other, so the walk starts in the largest connected set
+    largest = []
+    left = set(states)
+    while left:
+        reached = {min(left)}
+        edge = list(reached)
+        while edge:
+            edge = [other for state in edge for other in following[state] if other not in reached]
+            reached.update(edge)
+        left -= reached
+        if len(reached) > len(largest):
+            largest = sorted(reached)
+    state = rng.choice(largest)
+    walk = [state]
+    while len(walk) < count:
+        opposite = [other for other in following[state] if all(x != y for x, y in zip(state[0], other[0]))]
+        state = rng.choice(opposite if opposite and rng.random() < 0.5 else following[state])
+        walk.append(state)
+    return walk
+
+
+def ranked_block(rng, params, snapshot, flags, ranks, rates=None):
+    """Residuals and motion-vector rates of a block whose totals follow ranks: lower ranks
+    have lower totals, and lanes of one rank tie with residuals of different levels. An
+    excluded lane sends 255, and rates fixes the rates of some lanes that are not."""
+    lanes = len(flags)
+    rates = rates or {}
+    bypass = 16 * params["lambda"]
+    table = fdu_model.Rates(snapshot, params["lambda"])
+    mvbits = [fdu_model.EXCLUDED if flags[k] else rates.get(k, rng.randrange(255)) for k in range(lanes)]
+    groups = [[k for k in range(lanes) if ranks[k] == rank] for rank in sorted(set(ranks))]
+    for group in groups:
+        assert len({flags[k] for k in group}) == 1
+        for k in group:
+            mvbits[k] = mvbits[group[0]]
+
+    def base(residual):
+        return fdu_model.decide_candidate(fdu_model.forward_transform(residual), 0, table, params)[1]
+
+    for _ in range(200):
+        pool = []
+        for _ in range(16):
+            residual = laplace_residual(rng, rng.choice([0, 1, 2, 4, 8, 16, 32, 64, 128, 256]))
+            pool.append((base(residual), residual))
+        residuals = [None] * lanes
+        floor = -1
+        for group in groups:
+            extra = bypass * mvbits[group[0]]
+            if len(group) > 1:
+                family = tie_family(rng, params, snapshot, len(group))
+                total = base(family[0]) + extra
+                if total <= floor:
+                    break
+                for k, residual in zip(group, family):
+                    residuals[k] = residual
+            else:
+                fits = sorted((cost + extra, index) for index, (cost, _) in enumerate(pool) if cost + extra > floor)
+                if not fits:
+                    break
+                total, index = rng.choice(fits[:3])
+                residuals[group[0]] = pool.pop(index)[1]
+            floor = total
+        else:
+            return residuals, mvbits
+    raise SystemExit("no residuals for ranks %s with flags %s" % (ranks, flags))
+
+
+def heavy_residual(rng, params, snapshot):
+    """The full-scale residual with the highest total under params."""
+    table = fdu_model.Rates(snapshot, params["lambda"])
+    shapes = [
+        [[1023] * 8 for _ in range(8)],
+        [[1023 if (x + y) % 2 else -1024 for x in range(8)] for y in range(8)],
+        [[1023 if y % 2 else -1024 for x in range(8)] for y in range(8)],
+        [[1023 if x < 4 else -1024 for x in range(8)] for y in range(8)],
+        laplace_residual(rng, 1000),
+    ]
+    return max(shapes, key=lambda residual: fdu_model.decide_candidate(
+        fdu_model.forward_transform(residual), 0, table, params)[1])
+
+
+def exclusion_cases(lanes):
+    """(flags, ranks, rates, winner, old rule differs) of the single cases."""
+    last = lanes - 1
+    cases = []
+    # one excluded candidate with the lowest total, in each lane
+    for k in range(lanes):
+        ranks = [0 if j == k else 1 + (j - k) % lanes for j in range(lanes)]
+        winner = min((j for j in range(lanes) if j != k), key=lambda j: ranks[j])
+        cases.append(([int(j == k) for j in range(lanes)], ranks, {}, winner, True))
+    # every candidate excluded, the lowest total in each lane
+    for k in range(lanes):
+        cases.append(([1] * lanes, [(j - k) % lanes for j in range(lanes)], {}, k, False))
+    # every candidate excluded with ties at the lowest total
+    cases.append(([1] * lanes, [1] + [0] * last, {}, 1, False))
+    cases.append(([1] * lanes, [0] * lanes, {}, 0, False))
+    # excluded candidates tie below the included ones
+    cases.append(([1, 1] + [0] * (lanes - 2), [0, 0] + list(range(1, lanes - 1)), {}, 2, True))
+    # included candidates tie above an excluded one
+    cases.append(([1] + [0] * last, [0] + [1 if j in (1, last) else 2 for j in range(1, lanes)], {}, 1, True))
+    cases.append(([1] * (lanes - 2) + [0, 0], list(range(lanes - 2)) + [lanes - 2] * 2, {}, lanes - 2, True))
+    # rate 254 wins over an excluded lower total, wins among included ones, and loses
+    cases.append(([1] + [0] * last, [0, 1] + list(range(2, lanes)), {1: 254}, 1, True))
+    cases.append(([0] * lanes, list(range(lanes))[::-1], {last: 254}, last, False))
+    cases.append(([0] * lanes, [1, 0] + list(range(2, lanes)), {0: 254}, 1, False))
+    # rates one bit short of 255 are not excluded
+    for bit in range(8):
+        k = bit % lanes
+        ranks = [0 if j == k else 1 + (j - k) % lanes for j in range(lanes)]
+        flags = [int(ranks[j] > 1) for j in range(lanes)]
+        cases.append((flags, ranks, {k: 255 ^ (1 << bit)}, k, False))
+    return cases
+
+
+def make_exclusion(rng, lanes, sequence_blocks):
+    """Blocks with candidates excluded by res_mvbits = 255: first the single cases, then an
+    included candidate of the highest reachable total against excluded ones, then a
+    sequence in which a block's winner changes if any first or last run of its lanes took
+    the flags of the block before or after it, and last a rate one bit short of 255 for
+    each bit, with the lowest total and no candidate excluded."""
+    sets = [hevc_params(rng.randrange(22, 34), rng.randrange(8, 120), rng.randrange(0, 40)) for _ in range(7)]
+    sets.append({"scale": 65535, "qshift": 0, "offset": 0, "lambda": 65535})
+    case = Case(lanes, sets)
+    snapshots = covering_snapshots(rng, 8)
+
+    def checked_add(slot, residuals, mvbits, winner, differs, sequence=False):
+        got, totals = case.add(slot, snapshots[slot], residuals, mvbits, sequence)
+        flags = [bits == fdu_model.EXCLUDED for bits in mvbits]
+        assert got == winner == chosen(flags, totals)
+        assert (min(range(lanes), key=lambda k: (totals[k], k)) != winner) == differs
+        return totals
+
+    for index, (flags, ranks, rates, winner, differs) in enumerate(exclusion_cases(lanes)):
+        slot = index % 7
+        residuals, mvbits = ranked_block(rng, sets[slot], snapshots[slot], flags, ranks, rates)
+        totals = checked_add(slot, residuals, mvbits, winner, differs)
+        for j in range(lanes):
+            for k in range(lanes):
+                assert (ranks[j] < ranks[k]) == (totals[j] < totals[k])
+
+    # Totals stay far below the saturation at 2^40 - 1 for any input, so the highest total
+    # that the ports can reach stands in for it.
+    for heavy in (0, lanes - 1):
+        residuals = [[[0] * 8 for _ in range(8)] for _ in range(lanes)]
+        residuals[heavy] = heavy_residual(rng, sets[7], snapshots[7])
+        mvbits = [fdu_model.EXCLUDED] * lanes
+        mvbits[heavy] = 254
+        totals = checked_add(7, residuals, mvbits, heavy, True)
+        assert totals[heavy] < fdu_model.COST_MAX
+        assert all(totals[k] < totals[heavy] for k in range(lanes) if k != heavy)
+
+    states = sequence_states(rng, lanes, sequence_blocks)
+    flags = []
+    totals = []
+    for index, (state_flags, ranks) in enumerate(states):
+        slot = index % 7
+        residuals, mvbits = ranked_block(rng, sets[slot], snapshots[slot], state_flags, ranks)
+        totals.append(checked_add(slot, residuals, mvbits, chosen(state_flags, ranks), True, True))
+        flags.append(state_flags)
+    for index in range(sequence_blocks):
+        for other in (index - 1, index + 1):
+            if 0 <= other < sequence_blocks:
+                assert sum(x != y for x, y in zip(flags[index], flags[other])) >= 2
+                assert flag_bound(flags[index], totals[index], flags[other])
+
+    # The single cases of these rates have every other candidate excluded, where a compare
+    # that also matches the rate leaves the winner as it is. Here the win moves. The blocks
+    # come after the sequence so that the earlier blocks keep their draws.
+    for bit in range(8):
+        k = bit % lanes
+        slot = bit % 7
+        ranks = [(j - k) % lanes for j in range(lanes)]
+        residuals, mvbits = ranked_block(rng, sets[slot], snapshots[slot], [0] * lanes, ranks,
+                                         {k: 255 ^ (1 << bit)})
+        totals = checked_add(slot, residuals, mvbits, k, False)
+        excluded = [int(j == k or bits == fdu_model.EXCLUDED) for j, bits in enumerate(mvbits)]
+        assert chosen(excluded, totals) != k
+
+        # another candidate stays included under a compare that ignores any one bit
+        assert any(bin(mvbits[j]).count("1") < 7 for j in range(lanes) if j != k)
+    return case
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--lanes", type=int, choices=[3, 4], default=3)
@@ -678,6 +903,7 @@
         "reload": make_reload(random.Random(7), args.lanes, 72),
         "uncoded": make_uncoded(random.Random(8), args.lanes, 15, 6),
         "rewrite": make_rewrite(random.Random(9), args.lanes, 16),
+        "exclusion": make_exclusion(random.Random(11), args.lanes, 48),
     }
     # the three-lane files stay as released, so the late snapshots start at four lanes
     if args.lanes >= 4:
diff -ruN a/tb/clary_fdu_tb.sv b/tb/clary_fdu_tb.sv
--- a/tb/clary_fdu_tb.sv
+++ b/tb/clary_fdu_tb.sv
@@ -10,7 +10,7 @@
   localparam int RESIDUAL_BEATS = 8 * LANES;
 
   localparam int MAX_WORDS = 16384;
-  localparam int MAX_FILES = 4;
+  localparam int MAX_FILES = 5;
   localparam int MAX_RECORDS = 256;
   localparam int MAX_STREAM = 512;
   localparam int MAX_EDGES = 1 << 18;
@@ -25,7 +25,7 @@
   localparam real RING_PERIOD_NS = 10.0;
   localparam int SETTLE_RING_CYCLES = 9;
   localparam int SWITCH_LEAD_BLOCKS = 4;
-  localparam int CORE_RESET_EVENTS = 7;
+  localparam int CORE_RESET_EVENTS = 8;
   localparam int TRIALS = 20;
   localparam int TRIAL_BLOCKS = 2;
   localparam int BURST_BLOCKS = 192;
@@ -58,6 +58,11 @@
   localparam int LATE_LIMIT = 2000;
   localparam int STRAY_RESIDUAL_BEATS = 5;
   localparam int STRAY_SNAPSHOT_BEATS = 6;
+  // the sequence of the exclusion file that the stall and core reset runs append: its first
+  // blocks wait for their snapshots, and the core reset falls after a few of them
+  localparam int SEQUENCE_WARM_UP = 8;
+  localparam int SEQUENCE_RESET_BLOCK = 4;
+  localparam int SEQUENCE_AFTER_RESET = 16;
 
   localparam int STATE_WAITING = 0;
   localparam int STATE_SENDING = 1;
@@ -174,8 +179,9 @@
   int unsigned noise_seed = 32'h0badcafe;
   int unsigned ring_seed = 32'h2468ace1;
 
-  // vectors, the released three-lane level in tests/cases and each other level in a folder of its own
-  string case_folder = LANES == 3 ? "tests/cases" : $sformatf("tests/cases/l%0d", LANES);
+  // vectors of the patched copy, the three-lane level in tests/cases and each other level in a
+  // folder of its own
+  string case_folder = LANES == 3 ? "build/eco_src/tests/cases" : $sformatf("build/eco_src/tests/cases/l%0d", LANES);
   logic [127:0] vec [0:MAX_WORDS-1];
   int record_words = 17 + RESIDUAL_BEATS + 16;
   int record_count = 0;
@@ -189,6 +195,8 @@
   bit table_present [0:2*MAX_FILES-1];
   int stream_record [0:MAX_STREAM-1];
   int stream_total = 0;
+  int sequence_file = -1;
+  int sequence_first = -1;
 
   // bench state
   bit failed = 1'b0;
@@ -267,6 +275,8 @@
   int reset_release = 0;
   int reset_trigger_edge = 0;
   int reset_next_block = 0;
+  int reset_exclusion_block = -1;
+  int reset_exclusion_beat = 0;
 
   // parameter tables
   int core_table = -1;
@@ -442,6 +452,26 @@
     next_word = base + 9 + blocks * record_words + (table_present[2 * f + 1] ? 8 : 0);
   endtask
 
+  // the blocks of the exclusion file marked in header bit 79, once after the passes
+  task automatic append_sequence();
+    int first = file_first[sequence_file];
+    logic [127:0] header;
+
+    sequence_first = stream_total;
+    for (int b = 0; b < file_blocks[sequence_file]; b++)
+      if (vec[record_addr[first + b]][79]) add_stream(first + b);
+    if (stream_total - sequence_first < SEQUENCE_RESET_BLOCK + SEQUENCE_AFTER_RESET + 1)
+      fail($sformatf("%0d sequence blocks in %s", stream_total - sequence_first, file_names[sequence_file]));
+
+    // the last core reset falls on row 4 of the block's last excluded candidate
+    reset_exclusion_block = sequence_first + SEQUENCE_RESET_BLOCK;
+    header = header_of(reset_exclusion_block);
+    reset_exclusion_beat = -1;
+    for (int k = 0; k < LANES; k++)
+      if (header[4 + 8 * k +: 8] == 8'd255) reset_exclusion_beat = 8 * k + 4;
+    if (reset_exclusion_beat < 0) fail($sformatf("sequence block %0d excludes no candidate", SEQUENCE_RESET_BLOCK));
+  endtask
+
   // setup
   initial begin
     int seed;
@@ -458,11 +488,19 @@
     file_names[0] = "workload";
     case (test_name)
       "workload": ;
-      "stall": random_ready = 1'b1;
+      "stall": begin
+        random_ready = 1'b1;
+        file_names[1] = "exclusion";
+        file_count = 2;
+        sequence_file = 1;
+      end
       "core_reset": begin
         core_resets = 1'b1;
         snapshot_filler = 1'b1;
         passes = 2;
+        file_names[1] = "exclusion";
+        file_count = 2;
+        sequence_file = 1;
       end
       "ring_reset": begin
         ring_resets = 1'b1;
@@ -493,7 +531,8 @@
         file_names[1] = "extremes";
         file_names[2] = "boundary";
         file_names[3] = "uncoded";
-        file_count = 4;
+        file_names[4] = "exclusion";
+        file_count = 5;
         random_ready_file = 1;
       end
       "dense": file_names[0] = "dense";
@@ -539,8 +578,10 @@
     end else begin
       for (int p = 0; p < passes; p++)
         for (int f = 0; f < file_count; f++)
-          for (int b = 0; b < file_blocks[f]; b++) add_stream(file_first[f] + b);
+          if (f != sequence_file)
+            for (int b = 0; b < file_blocks[f]; b++) add_stream(file_first[f] + b);
     end
+    if (sequence_file >= 0) append_sequence();
     for (int s = 1; s < stream_total; s++)
       if (table_of(s) != table_of(s - 1)) expected_switches++;
 
@@ -794,11 +835,12 @@
     endcase
   endfunction
 
-  // seven resets of rst_n alone: the residual sender mid-block under a held lvl_ready, the
+  // eight resets of rst_n alone: the residual sender mid-block under a held lvl_ready, the
   // snapshot sender mid-snapshot, the residual sender between blocks, a first reset edge
   // that moves a block's last beat and then one that moves a snapshot's (each followed at
-  // once by the next transfer), and two with both senders mid-transfer, which are reset
-  // with the design and then a few beats after it. The last four wait until the first block
+  // once by the next transfer), two with both senders mid-transfer, which are reset with
+  // the design and then a few beats after it, and one in a block of the exclusion sequence
+  // after its excluded candidates have sent row 0. The last five wait until the first block
   // after the previous reset has been checked.
   function automatic bit reset_triggered();
     int n = edge_index;
@@ -809,6 +851,7 @@
       2: return blocks_checked >= 50;
       3: return checked && blocks_checked >= 70;
       4, 5, 6: return checked;
+      7: return checked && first_unstarted() >= reset_exclusion_block - 1;
       default: return 1'b0;
     endcase
   endfunction
@@ -824,6 +867,7 @@
       5: return res_beat != 0 && (ctx_beat != 0 || edge_index >= reset_trigger_edge + 300);
       6: return res_beat != 0 && res_beat < last - STRAY_RESIDUAL_BEATS && ctx_beat != 0
                 && ctx_beat < 15 - STRAY_SNAPSHOT_BEATS;
+      7: return res_pending && res_block == reset_exclusion_block && res_beat == reset_exclusion_beat;
       default: return 1'b0;
     endcase
   endfunction
@@ -857,6 +901,8 @@
         if (res_beat != 0) residual_place = "in a block";
         if (ctx_beat != 0) snapshot_place = "in a snapshot";
         if (reset_event == 3) residual_place = "on the last beat of a block";
+        if (reset_event == 7)
+          residual_place = $sformatf("on beat %0d of block %0d, which excludes candidates", res_beat, res_block);
         if (reset_event == 4) snapshot_place = ctx_junk ? "on the last beat of a junk snapshot"
                                                         : "on the last beat of a snapshot";
         $display("core reset %0d at edge %0d: residual sender %s, snapshot sender %s", reset_event, n,
@@ -1456,6 +1502,7 @@
       fail($sformatf("%0d blocks checked and %0d dropped of %0d", blocks_checked, blocks_dropped, stream_total));
     if (core_resets && (core_reset_count != CORE_RESET_EVENTS || blocks_checked < stream_total / 2))
       fail($sformatf("core resets %0d, blocks checked %0d", core_reset_count, blocks_checked));
+    if (core_resets) check_after_reset();
     if (ring_resets && (blocks_before_final_update < 0 || blocks_checked - blocks_before_final_update < 8))
       fail("too few blocks after the last ring update");
     if (ring_resets && trials_done != TRIALS) fail($sformatf("%0d of %0d ring reset trials", trials_done, TRIALS));
@@ -1476,7 +1523,10 @@
 
     if (waiting_receiver) check_waiting_cost();
     if (test_name == "workload") report_block_cycles();
-    if (test_name == "stall") report_stall();
+    if (test_name == "stall") begin
+      report_stall();
+      check_sequence();
+    end
     if (ring_resets) $display("%0d of %0d ring reset trials kept the sets", trial_copies, TRIALS);
     if (rewrite_trials) $display("%0d snapshot rewrites timed against reads of the same slot", rewrites_done);
     if (late_trials)
@@ -1514,10 +1564,11 @@
       fail($sformatf("%0d cycles for %0d blocks, more than 64 a block and %0d held", window, last - first, stalls));
   endtask
 
-  // a stalled cycle is one with a level beat waiting and lvl_ready low
+  // a stalled cycle is one with a level beat waiting and lvl_ready low. The figures count the
+  // workload alone, since the table switch before the exclusion sequence leaves a gap
   task automatic report_stall();
     int first = WARM_UP_BLOCKS;
-    int last = stream_total - 1;
+    int last = sequence_first - 1;
     int window = last_level_edge[last] - last_level_edge[first];
     int stalls = 0;
     real lost;
@@ -1527,6 +1578,34 @@
     $display("FIGURE stall_lost_blocks %0f", lost);
   endtask
 
+  // the sequence runs back to back under the stalls, so that its blocks follow each other
+  // through every stage
+  task automatic check_sequence();
+    int first = sequence_first + SEQUENCE_WARM_UP;
+    int last = stream_total - 1;
+    int window = last_level_edge[last] - last_level_edge[first];
+    int stalls = 0;
+    for (int e = last_level_edge[first]; e < last_level_edge[last]; e++) stalls += held[e];
+    $display("exclusion sequence: %0d cycles for %0d blocks with %0d cycles of a waiting beat", window,
+             last - first, stalls);
+    if (window > 64 * (last - first) + stalls)
+      fail($sformatf("exclusion sequence took %0d cycles for %0d blocks, more than 64 a block and %0d held",
+                     window, last - first, stalls));
+  endtask
+
+  // the block of the last reset is dropped and every sequence block after it is checked
+  task automatic check_after_reset();
+    int after = 0;
+    for (int s = reset_exclusion_block + 1; s < stream_total; s++) after += block_state[s] == STATE_DONE;
+    $display("block %0d %s, %0d exclusion blocks checked after it", reset_exclusion_block,
+             block_state[reset_exclusion_block] == STATE_DROPPED ? "dropped by the core reset in it" : "not dropped",
+             after);
+    if (block_state[reset_exclusion_block] != STATE_DROPPED || after != stream_total - 1 - reset_exclusion_block
+        || after < SEQUENCE_AFTER_RESET)
+      fail($sformatf("block %0d not dropped by the core reset in it, or %0d of the %0d blocks after it checked",
+                     reset_exclusion_block, after, stream_total - 1 - reset_exclusion_block));
+  endtask
+
   // ring_clk domain: one step before every rising edge
   task automatic ring_cycle(input bit reset, input bit shift, input bit update, input bit data);
     @(negedge ring_clk);
