diff --git a/model/das_model.py b/model/das_model.py
index 6660a9f..7ecc1fc 100644
--- a/model/das_model.py
+++ b/model/das_model.py
@@ -290,10 +290,17 @@ def history_placement(descriptor, settings, p):
 
 
 def outside_count(descriptor, settings):
-    """Out-of-window points of one head, as the counter counts them."""
-    count = sum(current_placement(descriptor, settings, p).outside for p in range(POINTS))
-    if settings.hist_en:
-        count += sum(history_placement(descriptor, settings, p).outside for p in range(POINTS))
+    """Out-of-window points of one head, as the counter counts them.
+
+    A point with weight 0 is padding and is not counted, wherever it lies.
+    """
+    weights = descriptor.weights
+    count = 0
+    for p in range(POINTS):
+        if weights[p] and current_placement(descriptor, settings, p).outside:
+            count += 1
+        if settings.hist_en and weights[POINTS + p] and history_placement(descriptor, settings, p).outside:
+            count += 1
     return count
 
 
diff --git a/model/test_das_model.py b/model/test_das_model.py
index 8bb1c51..9e4e05a 100644
--- a/model/test_das_model.py
+++ b/model/test_das_model.py
@@ -271,7 +271,9 @@ def test_edge_points_are_sampled(map_index, ix, fx, iy, fy, expected):
 def test_points_beyond_the_edges_are_outside(map_index, ix, fx, iy, fy):
     result = single_point_head(map_index, ix, fx, iy, fy)
     assert result.outputs == [0] * 32
-    assert result.outside == 4
+
+    # the three other points of the map have weight 0
+    assert result.outside == 1
 
 
 # out of range
@@ -300,7 +302,7 @@ def test_current_sum_out_of_range_at_both_ends(axis):
                           weights=(255, 0, 0, 0, 0, 0, 0, 0))
         result = das.run_head(window, descriptor, settings)
         assert result.sums == [0] * 32
-        assert result.outside == 4
+        assert result.outside == 1
 
         # one step back into range is sampled
         step = -1 if offset > 0 else 1
@@ -357,7 +359,9 @@ def test_history_sum_out_of_range_even_if_warp_brings_it_back(sign):
                       weights=(0, 0, 0, 0, 255, 255, 255, 255))
     result = das.run_head(window, descriptor, settings)
     assert result.sums == [0] * 32
-    assert result.outside == 8
+
+    # The current points lie outside too, but with weight 0, so only the history points count.
+    assert result.outside == 4
 
 
 @pytest.mark.parametrize("sign", [1, -1])
@@ -372,7 +376,10 @@ def test_warp_out_of_range_after_translation(sign):
     descriptor = head(h, weights=(0, 0, 0, 0, 255, 255, 255, 255))
     result = das.run_head(window, descriptor, settings)
     assert result.sums == [0] * 32
-    assert result.outside == 4 + 4
+    assert result.outside == 4
+
+    descriptor = head(h, weights=(1, 2, 3, 4, 255, 255, 255, 255))
+    assert das.run_head(window, descriptor, settings).outside == 4 + 4
 
 
 def test_warp_out_of_range_after_rotation():
@@ -494,13 +501,32 @@ def test_zero_weights():
     assert result.outputs == [0] * 32
     assert result.outside == 0
 
-    # a zero-weight point outside is still counted, and its neighbours still add
+    # a zero-weight point outside is not counted, and its neighbours still add
     far = (64 * 30, 0)
     descriptor = head((64 * 4, 64 * 4), cur_offsets=[far, (0, 0), (0, 0), far],
                       hist_offsets=[far, (0, 0), (0, 0), far], weights=(0, 1, 2, 0, 0, 3, 4, 0))
     result = das.run_head(window, descriptor, settings)
     assert result.outputs == [1000] * 32
-    assert result.outside == 4
+    assert result.outside == 0
+
+
+@pytest.mark.parametrize("hist_en, outputs, outside", [(True, 300, 2), (False, 100, 1)])
+def test_only_weighted_points_outside_are_counted(hist_en, outputs, outside):
+    window = full_scale_window(100)
+    settings = das.Settings(hist_en=hist_en, shift=12)
+    far = (64 * 30, 0)
+    beyond = (-64 * 600, 64 * 900)
+
+    # current 1 and history 0 are weighted and outside, current 0 and 3, history 2 and 3 are padding
+    descriptor = head((64 * 4, 64 * 4), cur_offsets=[beyond, far, (0, 0), far],
+                      hist_offsets=[far, (0, 0), beyond, far], weights=(0, 5, 1, 0, 7, 2, 0, 0))
+    result = das.run_head(window, descriptor, settings)
+    assert result.outputs == [outputs] * 32
+    assert result.outside == outside
+
+    # the same points all weighted
+    descriptor = replace(descriptor, weights=(1,) * 8)
+    assert das.run_head(window, descriptor, settings).outside == (6 if hist_en else 3)
 
 
 def test_history_disabled():
@@ -609,8 +635,12 @@ def test_case_file_coverage():
 
     window, cases = make_cases.generate()
     seen = make_cases.coverage(window, cases)
-    for kind in ("rounding", "saturation", "edge", "range", "warp", "zero weight", "random"):
+    for kind in ("rounding", "saturation", "edge", "range", "warp", "zero weight", "padding", "random"):
         assert seen[f"kind {kind}"] > 0
+    for map_name in ("current", "history", "history off"):
+        assert seen[f"padding outside {map_name}"] > 0
+        assert seen[f"weighted outside {map_name}"] > 0
+    assert seen["padding beside counted outside"] > 0
     for map_name in ("current", "history"):
         for axis in "xy":
             for corner in (-2, -1, 15, 16):
diff --git a/rtl/das_addrgen.sv b/rtl/das_addrgen.sv
index 904ef72..1256f15 100644
--- a/rtl/das_addrgen.sv
+++ b/rtl/das_addrgen.sv
@@ -109,14 +109,14 @@ module das_addrgen #(
     .gated_clk   (tag_clk)
   );
 
-  // Outside points are counted in the first pass only, so each counts once per head.
+  // Outside points with a nonzero weight count in the first pass only, once per head.
   always_ff @(posedge tag_clk) begin
     if (rst) begin
       active <= 1'b0;
       outside <= 1'b0;
     end else begin
       active <= active_next;
-      outside <= in_valid & enabled & (in_slot < 5'd4) & ~point_inside;
+      outside <= in_valid & enabled & in_use & (in_slot < 5'd4) & ~point_inside;
     end
   end
 
diff --git a/scripts/make_cases.py b/scripts/make_cases.py
index 95b808b..ace5d4a 100644
--- a/scripts/make_cases.py
+++ b/scripts/make_cases.py
@@ -410,6 +410,59 @@ def zero_weight_cases(rng):
     return cases
 
 
+# Software pads unused points with weight 0 and offsets far outside the map. These points
+# are neither sampled nor counted, while weighted points outside in the same head still count.
+PADDING_PLAN = [
+    ("padding on first and last slots, weighted outside between", True, 1,
+     ["far", "edge", "in", "range"], [0, 90, 120, 0], ["range", "in", "edge", "far"], [0, 140, 60, 0]),
+    ("padding in current, weighted outside in both maps, history off", False, 0,
+     ["edge", "far", "range", "in"], [0, 0, 200, 30], ["edge", "far", "range", "edge"], [255, 0, 0, 9]),
+    ("weighted outside on first and last slots, padding between", True, 2,
+     ["edge", "far", "far", "edge"], [50, 0, 0, 70], ["far", "edge", "range", "in"], [80, 0, 0, 90]),
+    ("every point padding", True, 3,
+     ["far", "range", "edge", "far"], [0] * 4, ["range", "far", "far", "edge"], [0] * 4),
+    ("padding in both maps, history off", False, 1,
+     ["far", "in", "range", "edge"], [0, 60, 0, 110], ["edge", "far", "range", "edge"], [0, 255, 0, 9]),
+    ("padding in history only, weighted outside in current", True, 0,
+     ["in", "edge", "in", "range"], [40, 0x80, 7, 1], ["far", "in", "range", "in"], [0, 33, 0, 200]),
+]
+
+
+def padding_point(rng, kind, origin, ref):
+    """Point of one kind for a window: inside, just outside, far outside or out of range."""
+    if kind == "in":
+        return spot(origin, rng.randint(0, 14), rng.randrange(PIXEL), rng.randint(0, 14), rng.randrange(PIXEL))
+    if kind == "edge":
+        return spot(origin, rng.choice([-2, 16]), rng.randrange(PIXEL), rng.randint(-1, 15), rng.randrange(PIXEL))
+    if kind == "far":
+        return tuple(at(o, 150 if o + 150 < 500 else -150, rng.randrange(PIXEL)) for o in origin)
+    return tuple(r + das.Q96_MAX if r > 0 else r + das.Q96_MIN for r in ref)
+
+
+def padding_cases(rng):
+    cases = []
+    for note, hist_en, turns, cur_kinds, cur_weights, hist_kinds, hist_weights in PADDING_PLAN:
+        origin_cur = (rng.randint(-300, 300), rng.randint(-300, 300))
+        cosine, sine = quarter_turn(turns)
+        settings = das.Settings(shift=rng.choice([11, 12, 13]), hist_en=hist_en, origin_cur=origin_cur,
+                                cosine=cosine, sine=sine,
+                                translation=(rng.randint(-2000, 2000), rng.randint(-2000, 2000)))
+        ref = spot(origin_cur, 7, rng.randrange(PIXEL), 7, rng.randrange(PIXEL))
+        settings = replace(settings, origin_hist=hist_origin_for(ref, settings))
+        cur = [padding_point(rng, kind, origin_cur, ref) for kind in cur_kinds]
+        hist = []
+        for kind in hist_kinds:
+            target = padding_point(rng, kind, settings.origin_hist, ref)
+            hist.append(target if kind == "range" else unwarp_quarter_turn(target, settings))
+        head = descriptor(ref, cur, hist, cur_weights + hist_weights, rng.getrandbits(16))
+
+        for p in range(das.POINTS):
+            assert das.current_placement(head, settings, p).outside == (cur_kinds[p] != "in")
+            assert das.history_placement(head, settings, p).outside == (hist_kinds[p] != "in")
+        cases.append(Case("padding", note, settings, head))
+    return cases
+
+
 def history_pair_cases(rng):
     cases = []
     for degrees, hist_inside in ((3, 1.0), (-7, 1.0), (20, 0.5), (-120, 0.0)):
@@ -466,6 +519,7 @@ def build_cases(rng):
     cases += history_pair_cases(rng)
     cases += shift_cases(rng)
     cases += random_cases(rng, 36)
+    cases += padding_cases(rng)
     return cases
 
 
@@ -504,6 +558,19 @@ def coverage(window, cases):
             if not das.place(wrap16(warped), origin).outside:
                 seen[f"{map_name} wrap would be inside {end}"] += 1
 
+        # padding and weighted points outside
+        history = "history" if settings.hist_en else "history off"
+        padding = 0
+        for p in range(das.POINTS):
+            for map_name, weight, placement in (
+                    ("current", head.weights[p], das.current_placement(head, settings, p)),
+                    (history, head.weights[das.POINTS + p], das.history_placement(head, settings, p))):
+                if placement.outside:
+                    seen[f"{'weighted' if weight else 'padding'} outside {map_name}"] += 1
+                    padding += weight == 0 and map_name != "history off"
+        if padding and das.outside_count(head, settings):
+            seen["padding beside counted outside"] += 1
+
         for p in (0, das.POINTS - 1):
             if head.weights[p] == 0:
                 seen[f"zero weight current {p}"] += 1
diff --git a/tb/das_reference_pkg.sv b/tb/das_reference_pkg.sv
index 660d36d..44976ae 100644
--- a/tb/das_reference_pkg.sv
+++ b/tb/das_reference_pkg.sv
@@ -180,11 +180,12 @@ package das_reference_pkg;
     unwritten = 0;
     head_points(d, s, current, history);
 
+    // points with weight 0 are not counted
     out_of_window = 0;
     for (int p = 0; p < 4; p++) begin
-      if (current[p].outside)
+      if (current[p].outside && d[288 + 8 * p +: 8] != 8'd0)
         out_of_window++;
-      if (history_on && history[p].outside)
+      if (history_on && history[p].outside && d[320 + 8 * p +: 8] != 8'd0)
         out_of_window++;
     end
 
@@ -461,6 +462,59 @@ package das_reference_pkg;
     return pack_descriptor(ref_x, ref_y, cur_x, cur_y, hist_x, hist_y, weight, 16'($urandom));
   endfunction
 
+  // point places for padding heads
+  localparam int PLACE_INSIDE = 0;
+  localparam int PLACE_EDGE = 1;
+  localparam int PLACE_FAR = 2;
+  localparam int PLACE_BEYOND_RANGE = 3;
+
+  function automatic longint place_coordinate(int place, longint origin, longint reference);
+    /*verilator no_inline_task*/
+    case (place)
+      PLACE_INSIDE: return 64 * (origin + longint'(random_range(0, 14))) + longint'(random_range(0, 63));
+      PLACE_EDGE: return 64 * (origin + (chance(50) ? -2 : 16)) + longint'(random_range(0, 63));
+      PLACE_FAR: return 64 * (origin + (origin < 300 ? 200 : -200)) + longint'(random_range(0, 63));
+      default: return reference >= 0 ? reference + 32767 : reference - 32768;
+    endcase
+  endfunction
+
+  // points at given places in each window, weights as given
+  // The reference is never a whole pixel, so it is never 0, and an offset of 32767 or -32768
+  // away from zero takes a point beyond the Q9.6 range on both axes.
+  function automatic logic [367:0] padding_descriptor(settings_words_t s, int cur_place [4], int hist_place [4],
+                                                      logic [7:0] weight [8]);
+    /*verilator no_inline_task*/
+    logic [367:0] d;
+    longint ref_x;
+    longint ref_y;
+    d[15:0] = clamp16(64 * (sext10(s[1][9:0]) + 8) + longint'(random_range(1, 63)));
+    d[31:16] = clamp16(64 * (sext10(s[1][25:16]) + 8) + longint'(random_range(1, 63)));
+    ref_x = sext16(d[15:0]);
+    ref_y = sext16(d[31:16]);
+    for (int p = 0; p < 4; p++) begin
+      longint x;
+      longint y;
+      x = place_coordinate(cur_place[p], sext10(s[1][9:0]), ref_x);
+      y = place_coordinate(cur_place[p] == PLACE_EDGE ? PLACE_INSIDE : cur_place[p], sext10(s[1][25:16]), ref_y);
+      d[32 * p + 32 +: 16] = clamp16(x - ref_x);
+      d[32 * p + 48 +: 16] = clamp16(y - ref_y);
+
+      // history places are for the warped point, with the identity rotation of plain_settings
+      x = place_coordinate(hist_place[p], sext10(s[2][9:0]), ref_x);
+      y = place_coordinate(hist_place[p] == PLACE_EDGE ? PLACE_INSIDE : hist_place[p], sext10(s[2][25:16]), ref_y);
+      if (hist_place[p] != PLACE_BEYOND_RANGE) begin
+        x -= sext16(s[4][15:0]);
+        y -= sext16(s[4][31:16]);
+      end
+      d[32 * p + 160 +: 16] = clamp16(x - ref_x);
+      d[32 * p + 176 +: 16] = clamp16(y - ref_y);
+    end
+    for (int i = 0; i < 8; i++)
+      d[288 + 8 * i +: 8] = weight[i];
+    d[367:352] = 16'($urandom);
+    return d;
+  endfunction
+
   function automatic settings_words_t plain_settings(bit history_on, int shift, int cur_x, int cur_y, int hist_x, int hist_y,
                                                     int tx, int ty);
     settings_words_t s;
diff --git a/tb/eauze_das_tb.sv b/tb/eauze_das_tb.sv
index 006a0e5..04ceb00 100644
--- a/tb/eauze_das_tb.sv
+++ b/tb/eauze_das_tb.sv
@@ -1602,6 +1602,38 @@ module eauze_das_tb;
     end
     check_oow_count();
 
+    // padding beside weighted points outside
+    // Every head has points with weight 0 outside in each map, on the first and last slots in
+    // turn, and weighted points outside too. OOW_COUNT must count only the weighted ones.
+    for (int round = 0; round < 4; round++) begin
+      int ocx;
+      int ocy;
+      int cur_place [4];
+      int hist_place [4];
+      ocx = random_range(-300, 300);
+      ocy = random_range(-300, 300);
+      s = plain_settings(round < 2, random_range(11, 14), ocx, ocy, ocx + random_range(-20, 20),
+                         ocy + random_range(-20, 20), random_range(-2000, 2000), random_range(-2000, 2000));
+      apply_settings(s);
+      for (int i = 0; i < 12; i++) begin
+        for (int p = 0; p < 4; p++) begin
+          cur_place[p] = random_range(PLACE_EDGE, PLACE_BEYOND_RANGE);
+          hist_place[p] = random_range(PLACE_EDGE, PLACE_BEYOND_RANGE);
+          weight[p] = 8'(random_range(1, 255));
+          weight[4 + p] = 8'(random_range(1, 255));
+        end
+        cur_place[(i + 1) % 4] = PLACE_INSIDE;
+        hist_place[(i + 2) % 4] = PLACE_INSIDE;
+        weight[i % 2 == 0 ? 0 : 3] = 8'd0;
+        weight[i % 2 == 0 ? 7 : 4] = 8'd0;
+        weight[(i / 2) % 4] = 8'd0;
+        weight[4 + (i / 3) % 4] = 8'd0;
+        send_descriptor(padding_descriptor(s, cur_place, hist_place, weight), random_range(0, 2));
+      end
+      wait_quiescent(3000);
+      check_oow_count();
+    end
+
     // clear together with an apply
     s = random_settings(1'b1, 12, 15);
     write_settings(s);
@@ -1617,6 +1649,9 @@ module eauze_das_tb;
   // cases from the Python model
   logic [31:0] case_words [0:65535];
 
+  // The bench runs from the repository root, and the ECO copy of the sources lies under build/eco1/src.
+  localparam string CASE_FILE = "build/eco1/src/tests/cases/vectors.memh";
+
   task automatic run_vectors();
     int file;
     int cases;
@@ -1624,15 +1659,15 @@ module eauze_das_tb;
     logic [31:0] value;
     settings_words_t s;
 
-    file = $fopen("tests/cases/vectors.memh", "r");
+    file = $fopen(CASE_FILE, "r");
     if (file == 0) begin
-      fail("tests/cases/vectors.memh is missing");
+      fail({CASE_FILE, " is missing"});
       return;
     end
     $fclose(file);
     foreach (case_words[i])
       case_words[i] = '0;
-    $readmemh("tests/cases/vectors.memh", case_words);
+    $readmemh(CASE_FILE, case_words);
     cases = int'(case_words[0]);
     if (cases < 1 || 4097 + 40 * cases > 65536) begin
       fail($sformatf("the case file gives %0d cases", cases));
diff --git a/tests/cases/vectors.memh b/tests/cases/vectors.memh
index 27a4998..2b30ded 100644
--- a/tests/cases/vectors.memh
+++ b/tests/cases/vectors.memh
@@ -1,5 +1,5 @@
 // Generated by scripts/make_cases.py from model/das_model.py. Do not edit.
-0000006b
+00000071
 // window image
 e6939a74
 c50e73b4
@@ -7209,7 +7209,7 @@ f9e80237
 ff860267
 fd16fd4b
 00200453
-00000003
+00000001
 00000000
 00000000
 00000000
@@ -7414,7 +7414,7 @@ d27c0078
 1e9818ae
 1e751815
 14531926
-00000004
+00000003
 00000000
 00000000
 00000000
@@ -7701,7 +7701,7 @@ f0a8f9d4
 f9de0ac6
 ec02fae2
 07c60bc3
-00000001
+00000000
 00000000
 00000000
 00000000
@@ -7947,7 +7947,7 @@ fab31e8a
 13667fff
 ed8f7155
 31cffb17
-00000002
+00000001
 00000000
 00000000
 00000000
@@ -8111,7 +8111,7 @@ fdc40017
 7fff8000
 7fff7fff
 7fff8000
-00000003
+00000002
 00000000
 00000000
 00000000
@@ -8234,7 +8234,7 @@ a3d7d534
 80007fff
 80007fff
 7fff7fff
-00000002
+00000001
 00000000
 00000000
 00000000
@@ -8439,7 +8439,7 @@ fa2e0638
 0cdd0119
 febafff4
 108bfa70
-00000003
+00000001
 00000000
 00000000
 00000000
@@ -8480,7 +8480,253 @@ ff7cf486
 fe3603e3
 f8510527
 08850736
-00000005
+00000003
+00000000
+00000000
+00000000
+// case 107 padding: padding on first and last slots, weighted outside between
+00000c01
+006c010d
+01280380
+40000000
+071aff0f
+00000000
+00000000
+00000000
+1cf44517
+23bb23e8
+feda023d
+01bdfecd
+7fff7fff
+7fff7fff
+ff37ff75
+0276ffd3
+dc792373
+00785a00
+003c8c00
+00006eee
+c8092bac
+2dd50932
+d9302bb5
+fcaee646
+f5a22594
+f2382376
+f1fcfff4
+0623f6c1
+2237f57a
+3f2922ec
+dc7ffa29
+1469f37b
+dd380605
+fe611a13
+fbded018
+e6ceecbd
+00000002
+00000000
+00000000
+00000000
+// case 108 padding: padding in current, weighted outside in both maps, history off
+00000c00
+039103f5
+039603eb
+00004000
+0178fdc6
+00000000
+00000000
+00000000
+e620ff00
+ffbd0257
+23c823dd
+80008000
+fe4b01ad
+fe7d022e
+236b23ad
+80008000
+fef70226
+1ec80000
+090000ff
+0000faaf
+fd06fc25
+fb930124
+f8210106
+010e0799
+f748029c
+f72dfce0
+04190508
+00e402d9
+ff400124
+0383f7d8
+fa6306a9
+ff5801dd
+fcc1f9af
+ffe6ffba
+fe580832
+fa890047
+00000001
+00000000
+00000000
+00000000
+// case 109 padding: weighted outside on first and last slots, padding between
+00000d01
+00b503dc
+0338001a
+0000c000
+ff35018b
+00000000
+00000000
+00000000
+2f05f8d4
+01200252
+23dc23bf
+23d823b0
+0080023e
+dc8fdca9
+005d02a1
+7fff8000
+00faff4b
+46000032
+5a000050
+00001758
+0024079a
+08b6fea5
+ff52f8b7
+fdab06b2
+f657f14f
+f20afeec
+fbcef33a
+02ddfb2a
+0f99077c
+0367f28b
+0b9108d4
+0152f6a9
+05cb0348
+ffd8f5cc
+f61cfc3a
+f8c90ce9
+00000003
+00000000
+00000000
+00000000
+// case 110 padding: every point padding
+00000d01
+00090361
+00720020
+c0000000
+f8b505f0
+00000000
+00000000
+00000000
+0414da17
+23c423dc
+7fff8000
+00f8fdbc
+23d923dc
+7fff8000
+238edc8f
+23aadc98
+fd9f0146
+00000000
+00000000
+0000e731
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+00000000
+// case 111 padding: padding in both maps, history off
+00000b00
+038603a2
+03a50079
+40000000
+00f903c8
+00000000
+00000000
+00000000
+e349ea5f
+23cf23c3
+0180ff79
+80008000
+021a0229
+0284fdc3
+dca6237e
+80008000
+028700fe
+6e003c00
+0900ff00
+0000f484
+e459e544
+1b741ced
+f16ee803
+01b503ba
+0bcafddd
+f7130134
+d250d4b3
+edcbfc7b
+e3a8e735
+0c381370
+e3aafa14
+299ce59b
+fab3f064
+2407f574
+df2bf8f9
+1746fce3
+00000001
+00000000
+00000000
+00000000
+// case 112 padding: padding in history only, weighted outside in current
+00000b01
+0124007f
+0124007e
+00004000
+00420011
+00000000
+00000000
+00000000
+4ac5219f
+010bfe49
+ff9c0238
+feb6ffe9
+7fff7fff
+23872360
+01b7ff0a
+7fff7fff
+012b005e
+01078028
+c8002100
+00002da1
+ccfdef23
+2464f385
+cf2d1562
+078ed377
+cb6afeda
+fb35eb41
+046e2a60
+f0aeed8b
+ddbd1833
+256e194c
+0bfe0517
+f1cdff63
+f644160f
+e895f040
+1e371c2c
+f7c3fa53
+00000002
 00000000
 00000000
 00000000
