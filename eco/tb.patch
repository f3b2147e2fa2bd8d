Release 1.2 of beam_refine: the CODEBOOK_SIZE register, testbench part (the groups run, its cases and the bench run list). Applied by make eco to a copy.

diff --git a/design.json b/design.json
index 2ecccc6..4bdd955 100644
--- a/design.json
+++ b/design.json
@@ -65,7 +65,8 @@
       "+test=framing +seed=2",
       "+test=reset_stream +seed=4",
       "+test=reset_reg +seed=5",
-      "+test=reset_both +seed=6"
+      "+test=reset_both +seed=6",
+      "+test=groups +seed=7"
     ]
   },
   "spec": "doc/spec.rst",
diff --git a/model/gen_cases.py b/model/gen_cases.py
index 0afa566..cac9bec 100644
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -506,6 +506,173 @@ def case_seed_carry(out, codebooks):
             assert r["start"] == 0 and debug["idx"] == index and table_index(debug["S"]) == index - 1
 
 
+# -----------------------------------------------------------------------------
+# Codebook size cases
+# -----------------------------------------------------------------------------
+
+GROUPS_CHECK  = (0, 1, 31, 62, 63)
+RANDOM_GROUPS = 3
+UNUSED_BITS   = int("c0" * model.ELEMENTS, 16)
+
+
+# These cases start from the workload's codebooks and differ from them only in
+# a few planted codewords, so that the bench loads both macros once for all.
+def groups_codebooks(out):
+    return [[int(line, 16) for line in (out / "workload" / f"codebook{chain}.hex").read_text().split()]
+            for chain in range(model.CHAINS)]
+
+
+# The phases of the vector, moved by local search to the nearest optimum, so
+# that a search from them takes no step
+def best_phases(v):
+    phases = [int(numpy.rint(numpy.angle(complex(*element)) * model.PHASE_STATES / (2 * numpy.pi)))
+              % model.PHASE_STATES for element in v]
+    c = model.correlate(v, phases)
+    return model.local_search(v, phases, c, model.gain(c))[0]
+
+
+# The largest elements move first, so a codeword with more elements moved
+# scores lower
+def planted_word(rng, v, moved):
+    phases = best_phases(v)
+    largest = sorted(range(model.ELEMENTS), key=lambda i: -(v[i][0] ** 2 + v[i][1] ** 2))
+    for element in largest[:moved]:
+        phases[element] = (phases[element] + int(rng.choice((-2, 2)))) % model.PHASE_STATES
+    return model.phases_word(phases) | (random_codebook(rng)[0] & UNUSED_BITS)
+
+
+def write_groups_case(out, name, snapshots, iterations, codebooks, groups):
+    beats = stream(snapshots)
+    assert model.parse_stream(beats) == (snapshots, 0)
+    results = model.refine(snapshots, iterations, *codebooks, groups=groups)
+
+    folder = out / name
+    folder.mkdir(parents=True, exist_ok=True)
+    write_lines(folder / "config.hex", [f"{len(snapshots):04x}", f"{iterations:04x}",
+                                        f"{len(beats):04x}", f"{RESULTS:04x}"])
+    write_lines(folder / "beats.hex", [f"{beat:025x}" for beat in beats])
+    for chain, codebook in enumerate(codebooks):
+        write_lines(folder / f"codebook{chain}.hex", [f"{word:032x}" for word in codebook])
+    write_lines(folder / "expect.hex", [f"{model.pack_result(r):035x}" for r in results])
+    write_lines(folder / "shift.hex", [f"{r['shift'] & 0x3F:02x}" for r in results])
+    write_lines(folder / "frame_errors.hex", ["00"])
+    write_lines(folder / "groups.hex", [f"{groups:02x}"])
+
+    fields = []
+    for r in results:
+        fields.append(f"c{r['chain']} best {r['index']:3d} gain {r['gain']:8d} steps {len(r['steps']):2d}")
+    print(f"{name:<18s} snapshots {len(snapshots):2d} it {iterations:2d} groups {groups:2d}  "
+          + "  ".join(fields))
+    return results
+
+
+def packed(results):
+    return [model.pack_result(r) for r in results]
+
+
+# Plants the codewords {index: elements moved} of each chain into the shared
+# codebooks
+def groups_stimulus(out, rng, plantings, snapshots, iterations):
+    codebooks = groups_codebooks(out)
+    chains = [channel(rng, snapshots)[0] for _ in range(model.CHAINS)]
+    for codebook, samples, planted in zip(codebooks, chains, plantings):
+        v = chain_vector(samples, iterations)[0]
+        for index, moved in planted.items():
+            codebook[index] = planted_word(rng, v, moved)
+    return join(*chains), codebooks
+
+
+# The winner of each chain lies in the last scored group. The codeword just
+# above that group scores higher, and the given top codeword higher than any
+# other, so either would win if it were scored.
+def check_last_group(snapshots, iterations, codebooks, results, groups, winners, tops):
+    last = model.scored_codewords(groups) - 1
+    full = model.refine(snapshots, iterations, *codebooks)
+    for r, f, winner, top in zip(results, full, winners, tops):
+        gains = f["gains"]
+        assert r["index"] == winner and winner > last - model.LANES
+        assert f["index"] == top and gains.count(gains[top]) == 1
+        if last + 1 < model.CODEWORDS:
+            assert gains[last + 1] > gains[winner]
+
+
+def case_groups_first(out):
+    # the best codeword of both chains in group 0, so every value of groups
+    # gives the same results and search
+    rng = numpy.random.default_rng(30)
+    snapshots, codebooks = groups_stimulus(out, rng, ({2: 0}, {0: 0}), 1, 2)
+    results = write_groups_case(out, "groups_first", snapshots, 2, codebooks, 0)
+    assert [r["index"] for r in results] == [2, 0]
+    for groups in GROUPS_CHECK:
+        assert packed(model.refine(snapshots, 2, *codebooks, groups=groups)) == packed(results)
+
+
+def case_groups_edges(out):
+    cases = (("groups_zero", 31, 0, (3, 0), (255, 200)),
+             ("groups_one", 32, 1, (7, 4), (255, 131)),
+             ("groups_62", 33, 62, (251, 248), (255, 254)))
+    for name, seed, groups, winners, tops in cases:
+        rng = numpy.random.default_rng(seed)
+        above = model.scored_codewords(groups)
+        plantings = [{winner: 2, above: 1, top: 0} for winner, top in zip(winners, tops)]
+        snapshots, codebooks = groups_stimulus(out, rng, plantings, 1, 2)
+        results = write_groups_case(out, name, snapshots, 2, codebooks, groups)
+        check_last_group(snapshots, 2, codebooks, results, groups, winners, tops)
+
+    # all groups scored, the winner in the last one
+    rng = numpy.random.default_rng(34)
+    snapshots, codebooks = groups_stimulus(out, rng, ({255: 0, 128: 1}, {252: 0, 3: 1}), 1, 2)
+    results = write_groups_case(out, "groups_63", snapshots, 2, codebooks, 63)
+    check_last_group(snapshots, 2, codebooks, results, 63, (255, 252), (255, 252))
+
+
+def case_groups_random(out):
+    rng = numpy.random.default_rng(40)
+    for number in range(RANDOM_GROUPS):
+        groups = int(rng.integers(2, 62))
+        above = model.scored_codewords(groups)
+        winners = [above - model.LANES + int(rng.integers(0, model.LANES)) for _ in range(model.CHAINS)]
+        tops = [int(rng.integers(above + 1, model.CODEWORDS)) for _ in range(model.CHAINS)]
+        plantings = [{winner: 2, above: 1, top: 0} for winner, top in zip(winners, tops)]
+        snapshots, codebooks = groups_stimulus(out, rng, plantings, 1, 2)
+        results = write_groups_case(out, f"groups_random{number}", snapshots, 2, codebooks, groups)
+        check_last_group(snapshots, 2, codebooks, results, groups, winners, tops)
+
+
+def case_groups_tie(out):
+    # Equal codewords on both sides of a group boundary, the lower one wins.
+    # Chain 0 ties inside the scored groups, chain 1 across the boundary into
+    # the last group. The copies differ in the unused bits.
+    rng = numpy.random.default_rng(41)
+    groups = int(rng.integers(2, 62))
+    above = model.scored_codewords(groups)
+    lows = (model.LANES * int(rng.integers(0, groups)) + 3, above - model.LANES - 1)
+    plantings = [{low: 2, above: 0} for low in lows]
+    snapshots, codebooks = groups_stimulus(out, rng, plantings, 1, 2)
+    for codebook, low in zip(codebooks, lows):
+        codebook[low + 1] = (codebook[low] & ~UNUSED_BITS) | (random_codebook(rng)[0] & UNUSED_BITS)
+        assert codebook[low + 1] != codebook[low]
+    results = write_groups_case(out, "groups_tie", snapshots, 2, codebooks, groups)
+    full = model.refine(snapshots, 2, *codebooks)
+    for r, f, low in zip(results, full, lows):
+        assert r["index"] == low and r["gains"][low + 1] == max(r["gains"])
+        assert f["index"] == above
+
+
+def case_groups_switch(out):
+    # One stimulus at a low groups and at 63, with other winners on both
+    # chains. Chain 1's winner at 63 is an optimum, so it takes no search step.
+    rng = numpy.random.default_rng(50)
+    groups = int(rng.integers(4, 16))
+    above = model.scored_codewords(groups)
+    plantings = ({above - 3: 2, above + 5: 0}, {above - 2: 2, 250: 0})
+    snapshots, codebooks = groups_stimulus(out, rng, plantings, 4, 1)
+    low = write_groups_case(out, "groups_switch_low", snapshots, 1, codebooks, groups)
+    full = write_groups_case(out, "groups_switch_full", snapshots, 1, codebooks, 63)
+    assert [r["index"] for r in low] == [above - 3, above - 2]
+    assert [r["index"] for r in full] == [above + 5, 250] and not full[1]["steps"]
+
+
 def main():
     parser = argparse.ArgumentParser()
     parser.add_argument("--out", type=pathlib.Path, default=CASES_DIR)
@@ -524,6 +691,11 @@ def main():
     case_full_scale(out)
     case_framing(out)
     case_seed_carry(out, case_seed_sweep(out))
+    case_groups_first(out)
+    case_groups_edges(out)
+    case_groups_random(out)
+    case_groups_tie(out)
+    case_groups_switch(out)
 
     hit = sorted(model.saturations.items())
     print("saturation sites hit: " + ", ".join(f"{site} {count}" for site, count in hit))
diff --git a/tb/beam_refine_tb.sv b/tb/beam_refine_tb.sv
index 8638e06..33b650e 100644
--- a/tb/beam_refine_tb.sv
+++ b/tb/beam_refine_tb.sv
@@ -1050,9 +1050,9 @@ module beam_refine_tb;
 
   task automatic check_unmapped();
     logic [11:0] addresses[$];
-    addresses = '{12'h003, 12'h004, 12'h0FF, 12'h100, 12'h3FF, 12'hC00, 12'hC01, 12'hFFF, 12'hE23};
+    addresses = '{12'h004, 12'h0FF, 12'h100, 12'h3FF, 12'hC00, 12'hC01, 12'hFFF, 12'hE23};
     repeat (4)
-      addresses.push_back(12'(random_range(3, 12'h3FF)));
+      addresses.push_back(12'(random_range(4, 12'h3FF)));
     repeat (4)
       addresses.push_back(12'(random_range(12'hC00, 12'hFFF)));
 
@@ -1748,6 +1748,470 @@ module beam_refine_tb;
     run_loaded_case(0);
   endtask
 
+  // ---------------------------------------------------------------------------
+  // Codebook size run
+  // ---------------------------------------------------------------------------
+
+  localparam logic [11:0] ADDR_CODEBOOK_SIZE = 12'h003;
+  localparam int          MAX_GROUPS         = 63;
+  localparam int          GROUP_CYCLES       = 16;
+  localparam int          NO_WRITE           = -1;
+  localparam int          CASE_VALUE         = -2;
+  localparam int          SWEEP_STEPS        = 13;
+  localparam int          SWEEP_STRIDE       = 2;
+  localparam int          WORKLOAD_CYCLES    = 4663;
+
+  typedef enum int {NO_RESET, CFG_RESET, BOTH_RESETS} idle_reset_t;
+
+  typedef enum int {
+    QUIET_SET,
+    WRITE_IN_ACCUMULATION,
+    WRITE_IN_CORRELATION,
+    WRITE_AT_FIRST_SNAPSHOT,
+    CLK_RESET_IN_SET,
+    CFG_RESET_IN_SET
+  } set_event_t;
+
+  // Each set names its case, the reset and the write while idle before it,
+  // and what happens while it runs
+  typedef struct {
+    string       name;
+    idle_reset_t reset;
+    int          groups;
+    set_event_t  action;
+    int          value;
+    int          offset;
+    int          gaps;
+  } groups_set_t;
+
+  typedef struct {
+    bit          write;
+    logic [11:0] address;
+    logic [31:0] data;
+    string       what;
+  } groups_access_t;
+
+  string          groups_folder      = "tests/cases";
+  logic [31:0]    file_groups[0:1];
+  int             case_groups;
+  logic [5:0]     groups_value       = 6'd63;
+  longint         groups_full_cycles = 0;
+  longint         groups_zero_cycles = 0;
+  groups_set_t    groups_sets[$];
+  groups_access_t groups_accesses[$];
+  int             sweep_last_old     = -1;
+  int             sweep_first_new    = -1;
+  bit             sweep_order_kept   = 1'b1;
+
+  function automatic int groups_file(string name);
+    foreach (file_groups[i])
+      file_groups[i] = '1;
+    $readmemh({groups_folder, "/", name, "/groups.hex"}, file_groups);
+    if (file_groups[0] > MAX_GROUPS || file_groups[1] !== '1)
+      return NO_WRITE;
+    return int'(file_groups[0]);
+  endfunction
+
+  // Cases of this run may come from another folder below the project root,
+  // for example the cases that a patched model writes to a build folder
+  task automatic load_groups_case(string name);
+    string folder;
+    folder = {groups_folder, "/", name, "/"};
+
+    // load_case reads below tests/cases, so another folder is reached from there
+    require(groups_folder.getc(0) != "/", "+groups_cases= must be relative to the project root");
+    load_case(groups_folder == "tests/cases" ? name : {"../../", groups_folder, "/", name});
+    case_name = name;
+
+    // the workload case of release 1.1 has no groups.hex
+    if (name == "workload")
+      case_groups = MAX_GROUPS;
+    else begin
+      require_file({folder, "groups.hex"});
+      case_groups = groups_file(name);
+      require(case_groups != NO_WRITE, {name, ": groups.hex must have 1 value up to 63"});
+    end
+  endtask
+
+  // Bits 31:6 of the write data are random, since they are ignored
+  task automatic write_groups(int groups, bit hold = 1'b0, bit now = 1'b0);
+    logic [31:0] data;
+    data = random_word();
+    data[5:0] = 6'(groups);
+    reg_access(1'b1, ADDR_CODEBOOK_SIZE, data, hold, now);
+    groups_value = 6'(groups);
+  endtask
+
+  task automatic check_groups(string what, bit hold = 1'b0, bit now = 1'b0);
+    reg_read_check(ADDR_CODEBOOK_SIZE, ALL_BITS, {26'b0, groups_value}, what, hold, now);
+  endtask
+
+  // Only the correlation of both chains depends on groups
+  function automatic longint groups_latency(int groups);
+    return groups_full_cycles - 2 * GROUP_CYCLES * (MAX_GROUPS - groups);
+  endfunction
+
+  function automatic void add_set(string name, idle_reset_t reset, int groups,
+                                  set_event_t action = QUIET_SET, int value = 0, int offset = 0, int gaps = 0);
+    groups_set_t set;
+    set.name = name;
+    set.reset = reset;
+    set.groups = groups;
+    set.action = action;
+    set.value = value;
+    set.offset = offset;
+    set.gaps = gaps;
+    groups_sets.push_back(set);
+  endfunction
+
+  // ---------------------------------------------------------------------------
+  // Sets of the codebook size run
+  // ---------------------------------------------------------------------------
+
+  // Both winners of groups_first lie in group 0, so every value of groups
+  // gives the same results. The switch cases share beats and codebooks and
+  // have other winners on both chains at their low value than at 63.
+  function automatic void plan_groups_sets();
+    int low;
+    int old_groups;
+    int new_groups;
+    string names[$];
+
+    // Software that never writes the register gets the results and report
+    // latency of release 1.1. The groups cases keep the workload's codebooks
+    // apart from a few codewords.
+    add_set("workload", NO_RESET, NO_WRITE);
+
+    // report latency against groups, first with the register never written
+    add_set("groups_first", NO_RESET, NO_WRITE);
+    add_set("groups_first", NO_RESET, 0);
+    add_set("groups_first", NO_RESET, 1);
+    add_set("groups_first", NO_RESET, MAX_GROUPS - 1);
+    repeat (3)
+      add_set("groups_first", NO_RESET, random_range(2, MAX_GROUPS - 2));
+    add_set("groups_first", NO_RESET, MAX_GROUPS);
+
+    // cases at fixed values
+    names = '{"groups_zero", "groups_one", "groups_62", "groups_63",
+              "groups_random0", "groups_random1", "groups_random2", "groups_tie"};
+    foreach (names[i])
+      add_set(names[i], NO_RESET, CASE_VALUE, QUIET_SET, 0, 0, random_range(0, 1) * 25);
+
+    // writes during a set take effect at the next set
+    low = groups_file("groups_switch_low");
+    add_set("groups_switch_low", NO_RESET, CASE_VALUE, WRITE_IN_ACCUMULATION, MAX_GROUPS);
+    add_set("groups_switch_full", NO_RESET, NO_WRITE);
+    add_set("groups_switch_full", NO_RESET, NO_WRITE, WRITE_IN_CORRELATION, low);
+    add_set("groups_switch_low", NO_RESET, NO_WRITE);
+
+    // rst_n sets the reset value, cfg_rst_n keeps the register
+    add_set("groups_switch_low", NO_RESET, NO_WRITE, CLK_RESET_IN_SET);
+    add_set("groups_switch_full", NO_RESET, NO_WRITE);
+    add_set("groups_switch_low", NO_RESET, CASE_VALUE, CFG_RESET_IN_SET);
+    add_set("groups_switch_low", CFG_RESET, NO_WRITE);
+    add_set("groups_switch_full", BOTH_RESETS, NO_WRITE);
+    add_set("groups_switch_low", CFG_RESET, CASE_VALUE);
+
+    // a write against the first snapshot of a set, then a set without one
+    old_groups = random_range(4, 15);
+    new_groups = random_range(0, old_groups - 2);
+    for (int step = 0; step < SWEEP_STEPS; step++)
+      add_set("groups_first", NO_RESET, old_groups, WRITE_AT_FIRST_SNAPSHOT, new_groups, step * SWEEP_STRIDE);
+    add_set("groups_first", NO_RESET, NO_WRITE);
+  endfunction
+
+  task automatic groups_traffic();
+    while (!traffic_stop) begin
+      check_groups("CODEBOOK_SIZE read in traffic", random_range(0, 1));
+      write_groups(groups_value, random_range(0, 1));
+      read_codebook_quarter(random_range(0, 1), random_range(0, 255), random_range(0, 3),
+                            "codebook read in traffic");
+    end
+  endtask
+
+  // The tlast beat of a write's set follows the write request by offset clk
+  // cycles. From the port their order is free, so the set runs at the old or
+  // the new value, and the old value must give way to the new one once.
+  task automatic note_sweep(groups_set_t set, int running);
+    if (last_report_cycles == groups_latency(set.value)) begin
+      if (sweep_first_new < 0)
+        sweep_first_new = set.offset;
+    end
+    else begin
+      check(last_report_cycles == groups_latency(running),
+            $sformatf("tlast %0d cycles after the write: second result %0d cycles after the last beat, neither %0d nor %0d",
+                      set.offset, last_report_cycles, groups_latency(running), groups_latency(set.value)));
+      if (sweep_first_new >= 0)
+        sweep_order_kept = 1'b0;
+      sweep_last_old = set.offset;
+    end
+  endtask
+
+  task automatic play_groups_sets();
+    groups_set_t set;
+    string previous;
+    bit clk_reset_pending;
+    bit reset_done;
+    bit aborted;
+    bit split_done;
+    bit stream_done;
+    int split;
+    int running;
+    int accepted;
+    int results_before;
+    int results_at_write;
+    longint corr_start;
+
+    previous = "";
+    clk_reset_pending = 1'b0;
+    foreach (groups_sets[n]) begin
+      set = groups_sets[n];
+      if (set.name != case_name)
+        load_groups_case(set.name);
+      load_codebooks(!shadow_known);
+
+      // resets while idle
+      reset_done = clk_reset_pending;
+      if (set.reset == CFG_RESET) begin
+        reset_cfg_domain(0);
+        reset_done = 1'b1;
+      end
+      else if (set.reset == BOTH_RESETS) begin
+        fork
+          reset_clk_domain(0);
+          reset_cfg_domain(0);
+        join
+        clk_reset_pending = 1'b1;
+        reset_done = 1'b1;
+      end
+      if (clk_reset_pending)
+        groups_value = 6'(MAX_GROUPS);
+
+      // write while idle, and the first access after a reset
+      if (set.groups == CASE_VALUE)
+        set.groups = case_groups;
+      if (set.groups != NO_WRITE)
+        write_groups(set.groups, 1'b0, reset_done);
+      check_groups(reset_done && set.groups == NO_WRITE ? "CODEBOOK_SIZE in the first cycle after a reset"
+                                                          : "CODEBOOK_SIZE before a set",
+                   clk_reset_pending, reset_done && set.groups == NO_WRITE);
+      if (clk_reset_pending)
+        check_after_clk_reset(1'b0);
+      clk_reset_pending = 1'b0;
+      running = groups_value;
+
+      // Chain 1 takes no search step in the set before, so its correlation
+      // covers about R1 - 1040 to R1 - 100, and a write from R1 - 600 on
+      // lands inside it
+      corr_start = last_report_cycles - 600;
+      if (set.action == WRITE_IN_CORRELATION)
+        require(previous == set.name && search_steps(1) == 0 && corr_start > last_first_result + 100,
+                "the write in correlation needs a set before it without search steps on chain 1");
+
+      // the set, with a write or a reset while it runs
+      enable_set(1'b1, case_iterations, case_snapshots);
+      arm_results();
+      snapshot_accepts.delete();
+      results_before = results_seen;
+      results_at_write = results_seen;
+      accepted = 0;
+      split = set.action == WRITE_AT_FIRST_SNAPSHOT ? 7 : 0;
+      split_done = 1'b0;
+      stream_done = 1'b0;
+      fork
+        begin
+          gap_percent = set.gaps;
+          stream_beats(0, split - 1, aborted);
+          split_done = 1'b1;
+          if (set.action == WRITE_AT_FIRST_SNAPSHOT) begin
+            @(posedge reg_req);
+            repeat (set.offset) @(posedge clk);
+          end
+          if (!aborted)
+            stream_beats(split, case_beat_count - 1, aborted);
+          gap_percent = 0;
+          stream_done = 1'b1;
+        end
+        begin
+          case (set.action)
+            WRITE_IN_ACCUMULATION, CLK_RESET_IN_SET:
+              while (snapshot_accepts.size() < 1)
+                @(negedge clk);
+            WRITE_IN_CORRELATION: begin
+              wait (stream_done);
+              while (cyc < last_beat_accept + corr_start)
+                @(posedge clk);
+              check(results_seen == results_before + 1, "chain 0 reported before the write in chain 1's correlation");
+            end
+            WRITE_AT_FIRST_SNAPSHOT:
+              wait (split_done);
+            default: ;
+          endcase
+          if (set.action == CLK_RESET_IN_SET) begin
+            repeat (random_range(0, 900)) @(posedge clk);
+            reset_clk_domain(0);
+            clk_reset_pending = 1'b1;
+          end
+          else if (set.action == CFG_RESET_IN_SET) begin
+            traffic_stop = 1'b0;
+            reg_hold_reset = random_range(0, 1);
+            fork
+              groups_traffic();
+              begin
+                repeat (random_range(10, 600)) @(posedge clk);
+                reset_cfg_domain(0);
+                repeat (random_range(0, 20)) @(posedge cfg_clk);
+                traffic_stop = 1'b1;
+              end
+            join
+            reg_hold_reset = 1'b1;
+          end
+          else if (set.action != QUIET_SET) begin
+            write_groups(set.value);
+            accepted = snapshot_accepts.size();
+            results_at_write = results_seen;
+          end
+        end
+      join
+      previous = set.name;
+      if (set.action == CLK_RESET_IN_SET) begin
+        $display("set %0d, case %s at groups %0d: rst_n %0d cycles after its first snapshot",
+                 n, set.name, running, rst_first - snapshot_accepts[0]);
+        continue;
+      end
+
+      // results, at the value held when the set began
+      if (set.action == WRITE_IN_ACCUMULATION)
+        check(accepted < case_snapshots, "CODEBOOK_SIZE written before the last snapshot of the set");
+      if (set.action == WRITE_IN_CORRELATION)
+        check(results_at_write == results_before + 1, "the write in chain 1's correlation acknowledged before its result");
+      expected_frame_errors += case_frame_errors;
+      expected_sets++;
+      wait_results(last_beat_accept);
+      check_status_after_set();
+      $display("set %0d, case %s at groups %0d: results %0d and %0d cycles after the last beat",
+               n, set.name, running, last_first_result, last_report_cycles);
+
+      // report latency
+      if (set.name == "workload")
+        check(last_report_cycles == WORKLOAD_CYCLES,
+              $sformatf("workload with CODEBOOK_SIZE never written: second result %0d cycles after the last beat, release 1.1 gives %0d",
+                        last_report_cycles, WORKLOAD_CYCLES));
+      if (set.name == "groups_first") begin
+        if (groups_full_cycles == 0) begin
+          require(running == MAX_GROUPS, "the first set must run at the reset value");
+          groups_full_cycles = last_report_cycles;
+        end
+        if (set.action == WRITE_AT_FIRST_SNAPSHOT)
+          note_sweep(set, running);
+        else
+          check(last_report_cycles == groups_latency(running),
+                $sformatf("groups %0d: second result %0d cycles after the last beat, expected %0d",
+                          running, last_report_cycles, groups_latency(running)));
+        if (running == 0 && set.action == QUIET_SET)
+          groups_zero_cycles = last_report_cycles;
+      end
+    end
+  endtask
+
+  // ---------------------------------------------------------------------------
+  // CODEBOOK_SIZE register
+  // ---------------------------------------------------------------------------
+
+  function automatic void add_access(bit write, logic [11:0] address, logic [31:0] data, string what = "");
+    groups_access_t access;
+    access.write = write;
+    access.address = address;
+    access.data = data;
+    access.what = what;
+    groups_accesses.push_back(access);
+  endfunction
+
+  // Read-back of the field, then the addresses one bit away from 0x003,
+  // which keep their own function, and CONTROL, each against the register
+  function automatic void plan_groups_accesses();
+    logic [31:0] status;
+    logic [31:0] shift;
+    logic [31:0] control;
+    logic [31:0] data;
+    logic [11:0] neighbour;
+    logic [5:0]  groups;
+
+    status = {8'b0, 8'(expected_sets), 8'(expected_frame_errors), 8'b0};
+    shift = {18'b0, known_shift[1], 2'b0, known_shift[0]};
+    add_access(1'b1, ADDR_CODEBOOK_SIZE, ALL_BITS);
+    add_access(1'b0, ADDR_CODEBOOK_SIZE, 32'h0000_003F, "CODEBOOK_SIZE after a write of all ones");
+    add_access(1'b1, ADDR_CODEBOOK_SIZE, random_word() & ~32'h3F);
+    add_access(1'b0, ADDR_CODEBOOK_SIZE, 32'h0, "CODEBOOK_SIZE after a write of 0");
+    repeat (4) begin
+      data = random_word();
+      groups = data[5:0];
+      add_access(1'b1, ADDR_CODEBOOK_SIZE, data);
+      add_access(1'b0, ADDR_CODEBOOK_SIZE, {26'b0, groups}, "CODEBOOK_SIZE read-back");
+    end
+
+    for (int bit_index = 0; bit_index < 12; bit_index++) begin
+      neighbour = ADDR_CODEBOOK_SIZE ^ (12'h001 << bit_index);
+      data = random_word();
+      add_access(1'b1, neighbour, data);
+      if (neighbour[11] || neighbour[10])
+        add_access(1'b0, neighbour, data, "codebook word beside CODEBOOK_SIZE");
+      else if (neighbour == ADDR_STATUS)
+        add_access(1'b0, neighbour, status, "STATUS after a write to it");
+      else if (neighbour == ADDR_SHIFT)
+        add_access(1'b0, neighbour, shift, "SHIFT after a write to it");
+      else
+        add_access(1'b0, neighbour, 32'h0, "unmapped address beside CODEBOOK_SIZE reads 0");
+      add_access(1'b0, ADDR_CODEBOOK_SIZE, {26'b0, groups}, $sformatf("CODEBOOK_SIZE after a write to 0x%03h", neighbour));
+    end
+
+    control = random_word();
+    control[0] = 1'b0;
+    add_access(1'b1, ADDR_CONTROL, control);
+    add_access(1'b0, ADDR_CODEBOOK_SIZE, {26'b0, groups}, "CODEBOOK_SIZE after a CONTROL write");
+    data = random_word();
+    groups = data[5:0];
+    add_access(1'b1, ADDR_CODEBOOK_SIZE, data);
+    add_access(1'b0, ADDR_CONTROL, control & CONTROL_FIELDS, "CONTROL after a CODEBOOK_SIZE write");
+    add_access(1'b0, ADDR_STATUS, status, "STATUS after a CODEBOOK_SIZE write");
+    add_access(1'b0, ADDR_SHIFT, shift, "SHIFT after a CODEBOOK_SIZE write");
+    add_access(1'b0, ADDR_CODEBOOK_SIZE, {26'b0, groups}, "CODEBOOK_SIZE read-back");
+  endfunction
+
+  // Back to back, with the codebook shadow following the writes
+  task automatic play_groups_accesses();
+    foreach (groups_accesses[i]) begin
+      groups_access_t access;
+      access = groups_accesses[i];
+      if (access.write) begin
+        reg_write_word(access.address, access.data, i + 1 < groups_accesses.size());
+        if (access.address[11] ^ access.address[10])
+          shadow[access.address[11]][access.address[9:2]][32 * access.address[1:0] +: 32] = access.data;
+        if (access.address == ADDR_CODEBOOK_SIZE)
+          groups_value = access.data[5:0];
+      end
+      else
+        reg_read_check(access.address, ALL_BITS, access.data, access.what, i + 1 < groups_accesses.size());
+    end
+  endtask
+
+  task automatic test_groups();
+    void'($value$plusargs("groups_cases=%s", groups_folder));
+    plan_groups_sets();
+    play_groups_sets();
+    $display("write against the first snapshot: old value up to tlast %0d cycles after the write, new value from %0d",
+             sweep_last_old, sweep_first_new);
+    check(sweep_last_old >= 0 && sweep_first_new >= 0, "the sweep reaches both orders of the write and the first snapshot");
+    check(sweep_order_kept, "the old value came back after the new one in the sweep");
+    check(groups_zero_cycles == groups_full_cycles - 2016,
+          $sformatf("report latency %0d at groups 0 and %0d at 63", groups_zero_cycles, groups_full_cycles));
+    $display("FIGURE groups63_report_cycles %0d", groups_full_cycles);
+    $display("FIGURE groups0_report_cycles %0d", groups_zero_cycles);
+
+    plan_groups_accesses();
+    play_groups_accesses();
+  endtask
+
   // ---------------------------------------------------------------------------
   // Main sequence and watchdog
   // ---------------------------------------------------------------------------
@@ -1763,6 +2227,7 @@ module beam_refine_tb;
       "reset_stream": limit = 300000.0;
       "reset_reg":    limit = 450000.0;
       "reset_both":   limit = 250000.0;
+      "groups":       limit = 400000.0;
       default:        limit = 10000.0;
     endcase
     void'($value$plusargs("watchdog_ns=%f", limit));
@@ -1784,6 +2249,7 @@ module beam_refine_tb;
       "reset_stream": test_reset_stream();
       "reset_reg":    test_reset_reg();
       "reset_both":   test_reset_both();
+      "groups":       test_groups();
       default:        fail({"unknown test '", test_name, "'"});
     endcase
 
diff --git a/tests/cases/README.rst b/tests/cases/README.rst
index c57237f..a409c00 100644
--- a/tests/cases/README.rst
+++ b/tests/cases/README.rst
@@ -33,6 +33,8 @@ expect.hex         one result per line, chain 0 first, 35 digits:
 shift.hex          covariance shift of chain 0 and chain 1, 6-bit two's
                    complement
 frame_errors.hex   number of discarded snapshots
+groups.hex         CODEBOOK_SIZE.groups of the case (release 1.2), only in the
+                   folders whose names begin with ``groups_``
 ================== ============================================================
 
 2 Cases
@@ -69,3 +71,27 @@ seed_carry3  rounding carries into that entry; the entries are those at which
              the entry below gives a different root, and entry 32, the first
              of the table's upper half; codebooks of seed_sweep8
 ============ ===================================================================
+
+The cases of release 1.2 are listed below. They start from the codebooks of
+the case workload and differ from them in a few codewords placed near each
+chain's vector.
+
+================== =============================================================
+Case               Purpose
+================== =============================================================
+groups_first       both winners in group 0, so that every value of groups gives
+                   the same results and search
+groups_zero        groups 0, 1 and 62, the winner of each chain in the last
+groups_one         scored group, a higher codeword just above that group and
+groups_62          the highest of all further up
+groups_63          groups 63, the winners at 255 and 252
+groups_random0     as groups_zero at a groups drawn from 2 to 61, with the
+to                 winner at a random lane of the last group and the highest
+groups_random2     codeword at a random index above it
+groups_tie         equal codewords at 4k + 3 and 4k + 4, inside the scored
+                   groups on chain 0 and into the last group on chain 1, so the
+                   lower index wins
+groups_switch_low  4 snapshots at a groups drawn from 4 to 15 and at 63, with
+groups_switch_full other winners on both chains, and chain 1 without a search
+                   step at 63
+================== =============================================================
