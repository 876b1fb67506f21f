Release 1.1: decision ties go to the fold nearest zero, the negative one first.
RTL, reference model, vector generator, model checks, unit bench, testbench and the ties run.
make eco-src applies it with patch -p1 to a copy of the project and regenerates the vectors there.

--- a/rtl/dpc_decide.sv
+++ b/rtl/dpc_decide.sv
@@ -20,16 +20,34 @@
 
   localparam logic [METRIC_WIDTH-1:0] SIGN = {1'b1, {(METRIC_WIDTH-1){1'b0}}};
 
+  // leaf order
+  // The compare tree gives a tie to its left input at every node, so of the largest metrics the
+  // leftmost leaf wins. Leaf e holds fold leaf_fold(e), in the order of preference on a tie:
+  // 0, -1, +1, -2, +2, ..., -5, +5, -6 (nearest zero first, and of two at the same distance the
+  // negative one).
+  function automatic int leaf_fold(input int leaf);
+    if (leaf == 0) begin
+      return 0;
+    end else if (leaf % 2 == 1) begin
+      return -((leaf + 1) / 2);
+    end else begin
+      return leaf / 2;
+    end
+  endfunction
+
   // holding register
-  // Pass q writes folds -6 + q*LANES upwards, so entry e always holds fold e - 6.
+  // Pass q presents folds -6 + q*LANES upwards on lanes 0 to LANES-1, so the fold of leaf e
+  // arrives in pass (leaf_fold(e) + 6) / LANES on lane (leaf_fold(e) + 6) % LANES.
   logic [METRIC_WIDTH-1:0] held_metric [FOLDS];
   logic [TAG_WIDTH-1:0]    held_tag;
   logic                    held_valid;
 
   for (genvar entry = 0; entry < FOLDS; entry++) begin : hold
+    localparam int ARRIVAL = leaf_fold(entry) - FOLD_LOW;
+
     always_ff @(posedge clk) begin
-      if (metric_valid && pass == 2'(entry / LANES)) begin
-        held_metric[entry] <= metric[entry % LANES];
+      if (metric_valid && pass == 2'(ARRIVAL / LANES)) begin
+        held_metric[entry] <= metric[ARRIVAL % LANES];
       end
     end
   end
@@ -49,9 +67,9 @@
   end
 
   // compare tree, 12 to 6 to 3 to 2 to 1
-  // Every comparison keeps the lower fold on its first input and takes the second only when it
-  // is strictly greater, so ties go to the lower fold. With both sign bits inverted, a >= b
-  // (signed) is the carry out of a + ~b + 1.
+  // Every comparison keeps its first input and takes the second only when it is strictly greater,
+  // so ties go to the leaf further left, the preferred fold. With both sign bits inverted,
+  // a >= b (signed) is the carry out of a + ~b + 1.
   localparam int STAGES = 4;
 
   function automatic int entries_at(input int stage);
@@ -79,7 +97,7 @@
     if (stage == 0) begin : from_hold
       for (genvar entry = 0; entry < INPUTS; entry++) begin : leaf
         assign input_metric[entry] = held_metric[entry];
-        assign input_fold[entry] = 4'(FOLD_LOW + entry);
+        assign input_fold[entry] = 4'(leaf_fold(entry));
       end
       assign input_tag = held_tag;
       assign input_valid = held_valid;
--- a/model/dpc_model.py
+++ b/model/dpc_model.py
@@ -136,9 +136,14 @@
 
 
 # decision
+# Of equal metrics the fold nearest zero wins, and of two at the same distance the negative one.
+TIE_ORDER = tuple(sorted(FOLDS, key=lambda fold: (abs(fold), fold)))
+
+
 def decide(metrics):
-    best_lane = 0
-    for lane in range(1, len(metrics)):
+    best_lane = FOLDS.index(TIE_ORDER[0])
+    for fold in TIE_ORDER[1:]:
+        lane = FOLDS.index(fold)
         if metrics[lane] > metrics[best_lane]:
             best_lane = lane
     return FOLDS[best_lane], metrics[best_lane]
--- a/model/gen_cases.py
+++ b/model/gen_cases.py
@@ -2,6 +2,7 @@
 # testbench vectors from the reference model
 
 import argparse
+import itertools
 import math
 import os
 import random
@@ -234,6 +235,12 @@
     assert 0 not in result.metrics, "a metric is zero"
 
 
+def expect_decided(fold):
+    def check(result):
+        assert result.fold == fold, f"decided fold {result.fold}, expected {fold}"
+    return check
+
+
 # free channels for output tests
 def driven_cell(config, doppler_bin, driver, fold):
     product = scaled(fold_vectors(config, driver, doppler_bin)[fold], PAIR_RADIUS)
@@ -444,7 +451,7 @@
     slab = []
     checks = {}
 
-    # zero cell, every metric 0 and fold -6
+    # zero cell, every metric 0
     slab.append([(0, 0)] * CHANNELS)
     checks[0] = [expect_top(FOLDS)]
 
@@ -540,7 +547,7 @@
     slab.append(product_cell(config, {close[0]: (-product[0], -product[1])}))
     checks[doppler_bin] = [expect_top([-6, 5]), expect_negative]
 
-    # large samples facing zero partners, every product 0 and fold -6
+    # large samples facing zero partners, every product 0
     doppler_bin = len(slab)
     cell = [(0, 0)] * CHANNELS
     for pair_index, pair in enumerate(config.pairs):
@@ -699,12 +706,185 @@
                                          "output saturated high", "output saturated low"])
 
 
+# Slot differences whose pairs steer the tie cells, grouped by the step between folds (about 30, 90, 180,
+# 120, 150 and 3 degrees, and the wrap that splits the folds in two).
+TIE_GROUPS = [(5461, 5462), (16384, 49152), (32768,), (21844,), (26771, 27307), (535,), (65535,)]
+
+
+# Product that adds exactly the same to two folds, or None where none points usefully between them.
+def tie_product(low, high, radius=PAIR_RADIUS):
+    if low == high:
+        return scaled(low, radius)
+    if low[0] + high[0] == 0 and low[1] + high[1] == 0:
+        return None
+    product = chord_product(low, high, 0, radius)
+    return None if product in (None, (0, 0)) else product
+
+
+def pair_metrics(vectors, product):
+    return [product[0] * vectors[fold][0] + product[1] * vectors[fold][1] for fold in FOLDS]
+
+
+# Every pair of a group adds the same to both folds, so the two tie exactly whatever the sign of each group.
+# The signs are chosen so that the two folds lead the other ten by the widest margin.
+def tie_products(config, doppler_bin, folds):
+    first, second = folds
+    groups = []
+    for differences in TIE_GROUPS:
+        products = {}
+        metrics = [0] * len(FOLDS)
+        for pair_index in pairs_with_difference(config, set(differences)):
+            vectors = fold_vectors(config, pair_index, doppler_bin)
+            product = tie_product(vectors[first], vectors[second])
+            if product is not None:
+                products[pair_index] = product
+                metrics = [total + part for total, part in zip(metrics, pair_metrics(vectors, product))]
+        groups.append((products, metrics))
+
+    best_margin = None
+    for signs in itertools.product((1, 0, -1), repeat=len(groups)):
+        metrics = [sum(sign * group[1][lane] for sign, group in zip(signs, groups)) for lane in range(len(FOLDS))]
+        margin = metrics[FOLDS.index(first)] - max(metric for fold, metric in zip(FOLDS, metrics) if fold not in folds)
+        if best_margin is None or margin > best_margin:
+            best_margin = margin
+            best_signs = signs
+    require(best_margin > 0, f"ties: no cell makes folds {first} and {second} lead")
+
+    products = {}
+    signed = {}
+    for sign, (group_products, _) in zip(best_signs, groups):
+        for pair_index, product in group_products.items():
+            if sign:
+                products[pair_index] = (sign * product[0], sign * product[1])
+                signed[pair_index] = sign
+    return products, signed
+
+
+def tie_cell(config, doppler_bin, folds):
+    return product_cell(config, tie_products(config, doppler_bin, folds)[0])
+
+
+# Start from a tie of the two folds and move one pair so that winner leads preferred by exactly one. Where no
+# steering pair allows a step of one, an idle pair takes the step.
+def lead_cell(config, doppler_bin, winner, preferred):
+    products, signs = tie_products(config, doppler_bin, (preferred, winner))
+    idle = [pair_index for pair_index in range(PAIRS) if pair_index not in products]
+    for pair_index in sorted(products) + idle:
+        sign = signs.get(pair_index, 1)
+        vectors = fold_vectors(config, pair_index, doppler_bin)
+        product = chord_product(vectors[preferred], vectors[winner], sign)
+        if product is not None and product != (0, 0):
+            products[pair_index] = (sign * product[0], sign * product[1])
+            return product_cell(config, products)
+    raise RuntimeError(f"ties: no pair lets fold {winner} lead fold {preferred} by one")
+
+
+def preferred_fold(folds):
+    return min(folds, key=lambda fold: model.TIE_ORDER.index(fold))
+
+
+# Two slabs on the matching pair table with SHIFT 4. Ties of many folds and near ties come first, then every
+# two folds tie once for the largest metric, and pure noisy targets fill the rest. The decided fold of each
+# constructed cell is the one that the order of preference on a tie gives.
+def ties_case(directory):
+    rng = random.Random(0x7135)
+    config = matching_config(rng, 4)
+    wrap = pairs_with_difference(config, {65535})
+    quarter_turn = pairs_with_difference(config, {16384})
+    half_turn = pairs_with_difference(config, {32768})
+    close = pairs_with_difference(config, {535})
+    cells = []
+    checks = {}
+
+    # zero cell, every metric 0
+    cells.append([(0, 0)] * CHANNELS)
+    checks[0] = [expect_top(FOLDS), expect_decided(0)]
+
+    # large samples facing zero partners, every metric 0 and every output sample nonzero
+    cell = [(0, 0)] * CHANNELS
+    for pair_index, pair in enumerate(config.pairs):
+        cell[pair[pair_index % 2]] = (rng.randint(SAMPLE_LOW, SAMPLE_HIGH), rng.randint(SAMPLE_LOW, SAMPLE_HIGH))
+    cells.append(cell)
+    checks[1] = [expect_top(FOLDS), expect_decided(0)]
+
+    # twelve-way tie with a nonzero metric, on the bisector of the two table points of the wrap
+    index = len(cells)
+    products = {}
+    for pair_index in wrap:
+        vectors = fold_vectors(config, pair_index, index)
+        products[pair_index] = chord_product(vectors[-6], vectors[5], 0)
+    cells.append(product_cell(config, products))
+    checks[index] = [expect_top(FOLDS), expect_nonzero, expect_decided(0)]
+
+    # six-way tie of folds -6 to -1, each wrap pair favouring them by 40
+    index = len(cells)
+    products = {}
+    for pair_index in wrap:
+        vectors = fold_vectors(config, pair_index, index)
+        products[pair_index] = chord_product(vectors[0], vectors[-6], 40)
+        require(products[pair_index] is not None, "ties: no product favours folds -6 to -1")
+    cells.append(product_cell(config, products))
+    checks[index] = [expect_top([-6, -5, -4, -3, -2, -1]), expect_margin(-1, 0, 40 * len(wrap)), expect_decided(-1)]
+
+    # quarter-loop differences, three-way tie of -3, 1 and 5
+    index = len(cells)
+    products = {pair_index: scaled(fold_vectors(config, pair_index, index)[-3], PAIR_RADIUS)
+                for pair_index in quarter_turn}
+    cells.append(product_cell(config, products))
+    checks[index] = [expect_top([-3, 1, 5]), expect_decided(1)]
+
+    # half-loop differences, six-way ties of the odd folds and of the even folds
+    for fold, expected in ((-5, -1), (-6, 0)):
+        index = len(cells)
+        products = {pair_index: scaled(fold_vectors(config, pair_index, index)[fold], PAIR_RADIUS)
+                    for pair_index in half_turn}
+        cells.append(product_cell(config, products))
+        checks[index] = [expect_top(range(fold, 6, 2)), expect_decided(expected)]
+
+    # every metric negative, folds -6 and 5 tie at the ends of a 30 degree arc
+    index = len(cells)
+    vectors = fold_vectors(config, close[0], index)
+    product = chord_product(vectors[-6], vectors[5], 0)
+    cells.append(product_cell(config, {close[0]: (-product[0], -product[1])}))
+    checks[index] = [expect_top([-6, 5]), expect_negative, expect_decided(5)]
+
+    # a fold further from zero leads a preferred one by exactly one
+    for winner, preferred in ((1, -1), (-5, 0), (-6, 0), (4, 3)):
+        index = len(cells)
+        cells.append(lead_cell(config, index, winner, preferred))
+        checks[index] = [expect_fold(winner), expect_margin(winner, preferred, 1), expect_decided(winner)]
+
+    # every two folds tie once
+    for position, first in enumerate(FOLDS):
+        for second in FOLDS[position + 1:]:
+            index = len(cells)
+            cells.append(tie_cell(config, index % CELLS, (first, second)))
+            checks[index] = [expect_top([first, second]), expect_decided(preferred_fold((first, second)))]
+
+    # pure noisy targets fill the second slab
+    print(f"  ties: {len(cells)} constructed cells, {2 * CELLS - len(cells)} noisy target cells")
+    while len(cells) < 2 * CELLS:
+        index = len(cells)
+        doppler_bin = index % CELLS
+        fold = FOLDS[index % len(FOLDS)]
+        targets = [(rng.uniform(60, 170), model.velocity(doppler_bin, fold) + rng.uniform(-0.3, 0.3), 0.0,
+                    rng.uniform(0, 2 * math.pi))]
+        cells.append(target_cell(rng, config.slot_times, targets, rng.uniform(3, 20)))
+        checks[index] = [expect_unique]
+
+    results, counts, decided = write_case(directory, "ties", config, [cells[:CELLS], cells[CELLS:]])
+    check_cells("ties", results[0] + results[1], checks)
+    require_all_folds("ties", decided)
+    print(f"  ties: outcomes of {len(checks)} cells checked")
+
+
 CASES = {
     "workload": workload_case,
     "folds": folds_case,
     "stalls": stalls_case,
     "shift_zero": shift_zero_case,
     "shift_max": shift_max_case,
+    "ties": ties_case,
 }
 
 
--- a/tests/test_model.py
+++ b/tests/test_model.py
@@ -123,13 +123,57 @@
             assert generated.read() == committed.read(), "rtl/dpc_trig_quarter.sv is out of date"
 
 
-# decision ties go to the lower fold
+# largest metric wins
 def test_decide():
-    assert model.decide([0] * 12) == (-6, 0)
-    metrics = [5, 9, 1, 9, 0, 0, 0, 9, 0, 0, 0, 0]
-    assert model.decide(metrics) == (-5, 9)
+    metrics = [5, 9, 1, 9, 0, 0, 0, 9, 0, 0, 0, 10]
+    assert model.decide(metrics) == (5, 10)
     metrics = [-7, -3, -9, -3, -8, -8, -8, -8, -8, -8, -8, -2]
     assert model.decide(metrics) == (5, -2)
+    metrics = [2 ** 31 - 1] + [2 ** 31 - 2] * 11
+    assert model.decide(metrics) == (-6, 2 ** 31 - 1)
+
+
+def lane(fold):
+    return FOLDS.index(fold)
+
+
+# ties go to the fold nearest zero, the negative one of two at the same distance
+def test_decide_ties():
+    assert model.TIE_ORDER == (0, -1, 1, -2, 2, -3, 3, -4, 4, -5, 5, -6)
+    assert model.decide([0] * 12) == (0, 0), "twelve equal metrics must give fold 0"
+    assert model.decide([-2 ** 31] * 12) == (0, -2 ** 31)
+    for distance in range(1, 6):
+        metrics = [0] * 12
+        metrics[lane(-distance)] = metrics[lane(distance)] = 7
+        assert model.decide(metrics) == (-distance, 7), f"tie of -{distance} and +{distance}"
+    cases = [
+        ({-6: 4, 5: 4}, 5),
+        ({-6: 4, -5: 4}, -5),
+        ({-6: 4, 0: 4}, 0),
+        ({-4: 4, 2: 4}, 2),
+        ({-3: 4, 1: 4, 5: 4}, 1),
+        ({-5: 4, -3: 4, -1: 4, 1: 4, 3: 4, 5: 4}, -1),
+        ({-6: -3, 5: -3}, 5),
+    ]
+    for tied, expected in cases:
+        metrics = [-9] * 12
+        for fold, metric in tied.items():
+            metrics[lane(fold)] = metric
+        assert model.decide(metrics) == (expected, metrics[lane(expected)]), f"tie of {sorted(tied)}"
+
+    # every two folds tied alone, against the order of preference
+    for first in FOLDS:
+        for second in FOLDS:
+            if first != second:
+                metrics = [1] * 12
+                metrics[lane(first)] = metrics[lane(second)] = 3
+                preferred = min(first, second, key=model.TIE_ORDER.index)
+                assert model.decide(metrics) == (preferred, 3), f"tie of {first} and {second}"
+
+    # a larger metric beats a preferred fold by one
+    metrics = [0] * 12
+    metrics[lane(-6)] = 1
+    assert model.decide(metrics) == (-6, 1)
 
 
 # correction worked by hand on slot 0, where the index is always 0
@@ -220,7 +264,7 @@
 
 
 TESTS = [test_rounding, test_pair_product, test_phase, test_table, test_rom_generator, test_decide,
-         test_correction, test_pure_target, test_packing, test_vectors]
+         test_decide_ties, test_correction, test_pure_target, test_packing, test_vectors]
 
 
 def main():
--- a/tb/spey_dpc_tb.sv
+++ b/tb/spey_dpc_tb.sv
@@ -81,6 +81,7 @@
 
   // bench state
   string test_name;
+  string cases_folder;
   int error_count;
   bit checks_on;
   real dsp_period_ns;
@@ -145,6 +146,11 @@
   bit drain_armed;
   real drain_deadline_ns;
 
+  // tdata mismatches summed per cell instead of reported per beat
+  bit data_by_cell;
+  int cell_data_errors;
+  string cell_data_first;
+
   // register port
   typedef struct packed {
     logic        foreign;
@@ -243,6 +249,9 @@
     out_cells = 0;
     drain_armed = 0;
     drain_deadline_ns = 0.0;
+    data_by_cell = 0;
+    cell_data_errors = 0;
+    cell_data_first = "";
     ahb_release_fab_reset = 0;
     ahb_release_dsp_reset = 0;
     ahb_start = 0;
@@ -440,6 +449,77 @@
       clear_before = dut.clear === 1'b1;
     end
   end
+
+  // cell between the holding register and the decision, and the events of the ties run that met one
+  bit decide_busy;
+  int decide_bin;
+  bit decide_reset_before;
+  bit drain_before;
+  int tie_resets;
+  int tie_drains;
+
+  initial begin
+    decide_busy = 0;
+    decide_bin = 0;
+    decide_reset_before = 0;
+    drain_before = 0;
+    tie_resets = 0;
+    tie_drains = 0;
+  end
+
+  // A cell is tied when two or more folds share its largest metric.
+  function automatic bit case_cell_tied(input int slab, input int cell_index);
+    logic signed [31:0] best;
+    int count;
+    best = case_metrics[(slab * CELLS + cell_index) * 12];
+    for (int fold = 1; fold < 12; fold++) begin
+      if ($signed(case_metrics[(slab * CELLS + cell_index) * 12 + fold]) > best) begin
+        best = case_metrics[(slab * CELLS + cell_index) * 12 + fold];
+      end
+    end
+    count = 0;
+    for (int fold = 0; fold < 12; fold++) begin
+      if ($signed(case_metrics[(slab * CELLS + cell_index) * 12 + fold]) == best) begin
+        count++;
+      end
+    end
+    return count > 1;
+  endfunction
+
+  // The ties run must start a data path reset and a drain with a tied cell in the decide. The cell is
+  // looked up in the slab at the egress, which is the only slab in the block at both events.
+  always @(negedge clk_dsp) begin : decide_ties
+    if (checks_on && test_name == "ties") begin
+      if (dut.u_decide.held_valid === 1'b1) begin
+        decide_busy = 1;
+        decide_bin = int'(dut.u_decide.held_tag);
+      end
+      if (dut.dsp_reset === 1'b1 && !decide_reset_before && decide_busy && case_cell_tied(mon_slab, decide_bin)) begin
+        tie_resets++;
+        note($sformatf("data path reset with tied cell %0d in the decide, %0d cells in the decision queue", decide_bin,
+                       dut.u_decision_queue.count));
+      end
+      if (dut.draining === 1'b1 && !drain_before && decide_busy && case_cell_tied(mon_slab, decide_bin)) begin
+        tie_drains++;
+        note($sformatf("drain with tied cell %0d in the decide, %0d cells in the decision queue", decide_bin,
+                       dut.u_decision_queue.count));
+      end
+      decide_reset_before = dut.dsp_reset === 1'b1;
+      drain_before = dut.draining === 1'b1;
+      if (dut.dsp_reset === 1'b1 || dut.decision_valid === 1'b1) begin
+        decide_busy = 0;
+      end
+    end
+  end
+
+  function automatic void check_tie_events();
+    if (test_name == "ties" && tie_resets == 0) begin
+      fail("no data path reset fell on a tied cell in the decide");
+    end
+    if (test_name == "ties" && tie_drains == 0) begin
+      fail("no drain began with a tied cell in the decide");
+    end
+  endfunction
 `endif
 
   // ---------------------------------------------------------------------------
@@ -567,9 +647,21 @@
     string where;
     expected = case_expected[mon_slab * SLAB_BEATS + mon_cell * BEATS + mon_beat];
     where = $sformatf("output slab %0d (case slab %0d) cell %0d beat %0d", out_slabs_started, mon_slab, mon_cell, mon_beat);
+    if (mon_beat == 0) begin
+      cell_data_errors = 0;
+    end
     if (seen[63:0] !== expected[63:0]) begin
-      fail($sformatf("%s: tdata %s expected %016h got %016h", where,
-                     field_name(mon_beat, seen[63:0] ^ expected[63:0]), expected[63:0], seen[63:0]));
+      if (!data_by_cell) begin
+        fail($sformatf("%s: tdata %s expected %016h got %016h", where,
+                       field_name(mon_beat, seen[63:0] ^ expected[63:0]), expected[63:0], seen[63:0]));
+      end
+      else begin
+        if (cell_data_errors == 0) begin
+          cell_data_first = $sformatf("beat %0d, %s expected %016h got %016h", mon_beat,
+                                      field_name(mon_beat, seen[63:0] ^ expected[63:0]), expected[63:0], seen[63:0]);
+        end
+        cell_data_errors++;
+      end
     end
     if (seen[64] !== expected[64]) begin
       fail($sformatf("%s: tlast expected %b got %b", where, expected[64], seen[64]));
@@ -583,6 +675,11 @@
         fail($sformatf("%s: tuser expected %09h got %09h", where, expected[100:65], seen[100:65]));
       end
     end
+    if (expected[64] && cell_data_errors > 0) begin
+      fail($sformatf("output slab %0d (case slab %0d) cell %0d: tdata differs on %0d beats, first at %s", out_slabs_started,
+                     mon_slab, mon_cell, cell_data_errors, cell_data_first));
+      cell_data_errors = 0;
+    end
   endfunction
 
   // A new beat is judged when it is first presented, and must then stay until taken.
@@ -1079,7 +1176,7 @@
 
     task load_case(input string name, input int slabs);
       string folder;
-      folder = {"tests/cases/", name, "/"};
+      folder = {cases_folder, name, "/"};
       for (int index = 0; index < CONFIG_WORDS; index++) begin
         case_config[index] = '1;
       end
@@ -1237,6 +1334,7 @@
       end
 `ifdef INTERNAL_CHECKS
       check_fill_resets();
+      check_tie_events();
 `endif
       note($sformatf("%0d errors", error_count));
       if (error_count == 0) begin
@@ -1374,19 +1472,9 @@
       finish_test();
     endtask
 
-    // Data path reset alone in mid-traffic.
-    task test_rst_dsp();
-      logic [31:0] data;
-      start_test("rst_dsp", "stalls", 2, 60000);
-      enable();
-      queue_slab(0);
-      queue_slab(1);
-      wait_out_position(1, 20, 20000);
-
-      // reset between clk_dsp edges
-      // The wait puts the reset inside a rotation table fill, while a phase is still in flight, so
-      // that the reset has to stop a fill.
-      dsp_wait(75);
+    // Reset the data path between clk_dsp edges. The receiver drops the cell it had not completed and
+    // every slab not yet started, and the counts start again from 0.
+    task reset_data_path();
       in_abort = 1;
       pending_slabs.delete();
       pending_cycles.delete();
@@ -1397,12 +1485,12 @@
       dsp_wait(2);
       wait_status(DSP_RESET, DSP_RESET, 8, "DSP_RESET while rst_dsp_n is low");
       dsp_wait(20);
-
-      // offer a start of range bin in the first cycle after the release
       out_cells = 0;
       in_slabs_whole = 0;
-      queue_slab(1);
-      queue_slab(0);
+    endtask
+
+    // Release the reset between clk_dsp edges. A beat queued before the release must wait in the first cycle.
+    task release_data_path();
       dsp_sync();
       rst_dsp_n = 1'b1;
       note("rst_dsp_n high");
@@ -1423,6 +1511,27 @@
         fail($sformatf("STATUS reads 0x%08h after DSP_RESET was cleared", ahb_read_data[1]));
       end
       expect_register(CTRL, 32'h1);
+    endtask
+
+    // Data path reset alone in mid-traffic.
+    task test_rst_dsp();
+      logic [31:0] data;
+      start_test("rst_dsp", "stalls", 2, 60000);
+      enable();
+      queue_slab(0);
+      queue_slab(1);
+      wait_out_position(1, 20, 20000);
+
+      // reset between clk_dsp edges
+      // The wait puts the reset inside a rotation table fill, while a phase is still in flight, so
+      // that the reset has to stop a fill.
+      dsp_wait(75);
+      reset_data_path();
+
+      // offer a start of range bin in the first cycle after the release
+      queue_slab(1);
+      queue_slab(0);
+      release_data_path();
 
       wait_input_done(3 * SLAB_BEATS);
       wait_output_slabs(2, SLAB_BEATS + 4000);
@@ -2029,42 +2138,51 @@
       finish_test();
     endtask
 
-    // Every fold winning, ties and rounding corners, then the SHIFT extremes.
-    task check_case_cells(input string name);
+    // Of equal metrics the fold nearest zero wins, and of two at the same distance the negative one.
+    function int tie_rank(input int fold);
+      return fold < 0 ? -2 * fold - 1 : 2 * fold;
+    endfunction
+
+    // The expected fold of each cell carries the largest metric and comes first in the order of preference.
+    task check_case_cells(input string name, input int slabs);
       int winners [12];
       int ties;
       logic [103:0] last;
       logic signed [31:0] best;
+      logic signed [31:0] metric;
       int fold;
       for (int index = 0; index < 12; index++) begin
         winners[index] = 0;
       end
       ties = 0;
-      for (int doppler = 0; doppler < CELLS; doppler++) begin
-        last = case_expected[doppler * BEATS + BEATS - 1];
+      for (int cell_index = 0; cell_index < slabs * CELLS; cell_index++) begin
+        last = case_expected[cell_index * BEATS + BEATS - 1];
         fold = int'($signed(last[68:65]));
         best = last[100:69];
-        if (fold < -6 || fold > 5 || $signed(case_metrics[doppler * 12 + fold + 6]) != best) begin
-          fail($sformatf("case %s cell %0d: expected fold %0d does not carry metric %0d", name, doppler, fold, best));
-        end
-        for (int other = 0; other < 12; other++) begin
-          if (other < fold + 6 && $signed(case_metrics[doppler * 12 + other]) >= best || other > fold + 6 && $signed(case_metrics[doppler * 12 + other]) > best) begin
-            fail($sformatf("case %s cell %0d: fold %0d is not the first best", name, doppler, fold));
+        if (fold < -6 || fold > 5 || $signed(case_metrics[cell_index * 12 + fold + 6]) != best) begin
+          fail($sformatf("case %s cell %0d: expected fold %0d does not carry metric %0d", name, cell_index, fold, best));
+          continue;
+        end
+        for (int other = -6; other <= 5; other++) begin
+          metric = case_metrics[cell_index * 12 + other + 6];
+          if (metric > best || metric == best && tie_rank(other) < tie_rank(fold)) begin
+            fail($sformatf("case %s cell %0d: fold %0d is not the preferred best, fold %0d has metric %0d", name, cell_index, fold,
+                           other, metric));
           end
-          if (other > fold + 6 && $signed(case_metrics[doppler * 12 + other]) == best) begin
+          if (other != fold && metric == best) begin
             ties++;
           end
         end
         winners[fold + 6]++;
       end
-      note($sformatf("case %s: wins by fold -6..5: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, %0d ties to a lower fold", name,
+      note($sformatf("case %s: wins by fold -6..5: %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d %0d, %0d ties to a less preferred fold", name,
                      winners[0], winners[1], winners[2], winners[3], winners[4], winners[5], winners[6], winners[7], winners[8], winners[9],
                      winners[10], winners[11], ties));
     endtask
 
     task test_folds();
       start_test("folds", "folds", 1, 30000);
-      check_case_cells("folds");
+      check_case_cells("folds", 1);
       enable();
       queue_slab(0);
       wait_input_done(SLAB_BEATS + 2000);
@@ -2073,11 +2191,63 @@
       finish_test();
     endtask
 
+    // Ties between folds on two slabs, with tdata mismatches summed per cell so that the fold checks stay in view.
+    // Both slabs are then sent again after a data path reset and after a drain that meet tied cells in flight.
+    task test_ties();
+      start_test("ties", "ties", 2, 90000);
+      check_case_cells("ties", 2);
+      data_by_cell = 1;
+      enable();
+      queue_slab(0);
+      queue_slab(1);
+      wait_input_done(2 * SLAB_BEATS + 2000);
+      wait_output_slabs(2, 2 * SLAB_BEATS + 4000);
+      check_counters("ties");
+
+      // reset with the egress held on cell 0
+      // The wait puts the reset on cell 3 in the compare tree and cell 2 in the decision queue, behind
+      // cells 0 and 1 in the rotation halves.
+      queue_slab(0);
+      stop_output_at(out_slabs_started + 1, 0, 10, SLAB_BEATS + 4000);
+      dsp_wait(244);
+      reset_data_path();
+      out_stall = 0;
+
+      // both slabs again, the first decision a twelve-way tie
+      queue_slab(0);
+      queue_slab(1);
+      release_data_path();
+      wait_input_done(3 * SLAB_BEATS);
+      wait_output_slabs(out_slabs_done + 2, SLAB_BEATS + 4000);
+      check_counters("ties after rst_dsp_n");
+
+      // drain while cell 1 is presented
+      // The wait starts the drain two cycles after cell 2 enters the holding register, so that cells 2
+      // and 3 reach the decision queue during the drain and must be discarded.
+      queue_slab(0);
+      wait_out_position(out_slabs_started + 1, 1, SLAB_BEATS + 4000);
+      dsp_wait(54);
+      disable_and_check();
+      wait_status(IDLE | RUNNING, IDLE, 50, "IDLE after the drain");
+      if (mon_active) begin
+        fail("drain did not end the output slab");
+      end
+
+      // both slabs again after the re-enable
+      enable();
+      queue_slab(0);
+      queue_slab(1);
+      wait_input_done(3 * SLAB_BEATS);
+      wait_output_slabs(out_slabs_done + 2, SLAB_BEATS + 4000);
+      check_counters("ties after the drain");
+      finish_test();
+    endtask
+
     task run_shift_case(input string name);
       int slabs_before;
       slabs_before = out_slabs_done;
       load_case(name, 1);
-      check_case_cells(name);
+      check_case_cells(name, 1);
       configure();
       enable();
       queue_slab(0);
@@ -2111,6 +2281,12 @@
     if (!$value$plusargs("test=%s", test)) begin
       test = "workload";
     end
+    if (!$value$plusargs("cases=%s", cases_folder)) begin
+      cases_folder = "tests/cases/";
+    end
+    if (cases_folder.len() > 0 && cases_folder[cases_folder.len() - 1] != "/") begin
+      cases_folder = {cases_folder, "/"};
+    end
     test_name = test;
     case (test)
       "workload": run.test_workload();
@@ -2124,6 +2300,7 @@
       "ahb": run.test_ahb();
       "folds": run.test_folds();
       "shifts": run.test_shifts();
+      "ties": run.test_ties();
       default: begin
         fail($sformatf("unknown test %s", test));
         $finish;
--- a/tb/unit/tb_decide.sv
+++ b/tb/unit/tb_decide.sv
@@ -119,9 +119,11 @@
       end
     end
 
-    // golden: largest signed metric, ties to the lower fold
-    best = 0;
-    for (int entry_index = 1; entry_index < FOLDS; entry_index++) begin
+    // golden: largest signed metric, ties to the fold nearest zero, the negative one first
+    best = 6;
+    for (int rank = 1; rank < FOLDS; rank++) begin
+      int entry_index;
+      entry_index = 6 + (rank % 2 == 1 ? -(rank + 1) / 2 : rank / 2);
       if (signed'(values[entry_index]) > signed'(values[best])) begin
         best = entry_index;
       end
--- a/design.json
+++ b/design.json
@@ -78,7 +78,8 @@
       "+test=framing",
       "+test=ahb",
       "+test=folds",
-      "+test=shifts"
+      "+test=shifts",
+      "+test=ties"
     ]
   },
   "spec": "doc/plan.rst",
