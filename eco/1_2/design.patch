diff --git a/model/test_model.py b/model/test_model.py
index 28969fb..470fb94 100644
--- a/model/test_model.py
+++ b/model/test_model.py
@@ -540,8 +540,8 @@ def test_register_map():
     expect_caught(check, (model, "REFRESH_THRESHOLD", 0x034))
 
 
-def page_word(level1, level2, level3, flipped, uncorrectable=0):
-    return level1 | (level2 << 6) | (level3 << 11) | (uncorrectable << 15) | (flipped << 16)
+def page_word(level1, level2, level3, flipped, uncorrectable=0, failed=0):
+    return level1 | (level2 << 6) | (level3 << 11) | (uncorrectable << 15) | (flipped << 16) | (failed << 27)
 
 
 def refresh_after_page(threshold, word):
@@ -553,16 +553,40 @@ def refresh_after_page(threshold, word):
     return bool(registers.status & model.REFRESH)
 
 
+def correctable(word):
+    return not (word >> 15) & 1
+
+
 def greater_than(word, threshold):
-    return threshold != 0 and not (word >> 15) & 1 and model.page_corrections(word) > threshold
+    return threshold != 0 and correctable(word) and (
+        model.page_corrections(word) > threshold or model.failed_rows(word) != 0)
 
 
 def uncorrectable_too(word, threshold):
-    return threshold != 0 and model.page_corrections(word) >= threshold
+    return threshold != 0 and (model.page_corrections(word) >= threshold or model.failed_rows(word) != 0)
 
 
 def never_off(word, threshold):
-    return not (word >> 15) & 1 and model.page_corrections(word) >= threshold
+    return correctable(word) and (model.page_corrections(word) >= threshold or model.failed_rows(word) != 0)
+
+
+def corrections_only(word, threshold):
+    return threshold != 0 and correctable(word) and model.page_corrections(word) >= threshold
+
+
+def failed_rows_at_zero(word, threshold):
+    return correctable(word) and (
+        threshold != 0 and model.page_corrections(word) >= threshold or model.failed_rows(word) != 0)
+
+
+def failed_rows_uncorrectable(word, threshold):
+    return threshold != 0 and (
+        correctable(word) and model.page_corrections(word) >= threshold or model.failed_rows(word) != 0)
+
+
+def low_failed_rows(word, threshold):
+    return threshold != 0 and correctable(word) and (
+        model.page_corrections(word) >= threshold or model.failed_rows(word) & 0xFF != 0)
 
 
 class NewThresholdAtOnce(model.ApbRegisters):
@@ -574,6 +598,18 @@ class NewThresholdAtOnce(model.ApbRegisters):
         return super().edge(write, result, framing)
 
 
+class PreviousFailedRows(model.ApbRegisters):
+    """Judges a result with the FAILED_ROWS value of the page before it."""
+
+    def edge(self, write=None, result=None, framing=False):
+        if result is None:
+            return super().edge(write, result, framing)
+        loaded = result >> 27
+        error = super().edge(write, (result & ((1 << 27) - 1)) | (self.failed_rows << 27), framing)
+        self.failed_rows = loaded
+        return error
+
+
 def test_refresh_threshold():
     word = page_word(20, 10, 5, 200)
     largest = page_word(32, 16, 8, 1024)
@@ -600,6 +636,79 @@ def test_refresh_threshold():
         assert fails(check, (model, "asks_refresh", variant)), variant.__name__
 
 
+def test_refresh_failed_rows():
+    def check():
+        # Failed rows ask below the threshold, whatever the corrections
+        assert refresh_after_page(236, page_word(20, 10, 5, 200, failed=1))
+        assert refresh_after_page(2047, page_word(20, 10, 5, 200, failed=256))
+        assert refresh_after_page(1, page_word(0, 0, 0, 0, failed=3))
+        for bit in range(9):
+            assert refresh_after_page(1080, page_word(1, 0, 0, 2, failed=1 << bit)), bit
+
+        # No failed rows and corrections below the threshold do not
+        assert not refresh_after_page(236, page_word(20, 10, 5, 200))
+        assert not refresh_after_page(4, page_word(0, 0, 0, 3))
+
+        # A threshold of 0 and an uncorrectable page turn the failed rows off
+        assert not refresh_after_page(0, page_word(20, 10, 5, 200, failed=40))
+        assert not refresh_after_page(0, page_word(0, 0, 0, 0, failed=256))
+        assert not refresh_after_page(1, page_word(20, 10, 5, 200, uncorrectable=1, failed=40))
+        assert not refresh_after_page(2047, page_word(0, 0, 0, 0, uncorrectable=1, failed=1))
+
+    check()
+    for variant in (corrections_only, failed_rows_at_zero, failed_rows_uncorrectable, low_failed_rows):
+        assert fails(check, (model, "asks_refresh", variant)), variant.__name__
+
+
+def test_refresh_failed_rows_edges():
+    failed = page_word(1, 0, 0, 2, failed=1)
+    clean = page_word(0, 0, 0, 0)
+    few = page_word(0, 0, 0, 3)
+
+    def check():
+        # The page's own failed rows count, not the FAILED_ROWS of the page before
+        registers = model.ApbRegisters()
+        registers.edge(write=(model.REFRESH_THRESHOLD, 1080))
+        registers.edge(result=clean)
+        registers.edge()
+        assert registers.status == model.PAGE_DONE
+        registers.edge(result=failed)
+        assert registers.read(model.FAILED_ROWS) == (1, False)
+        registers.edge()
+        assert registers.status == model.PAGE_DONE | model.REFRESH
+        registers.edge(write=(model.STATUS, 0xF))
+        registers.edge(result=few)
+        registers.edge()
+        assert registers.status == model.PAGE_DONE and registers.read(model.FAILED_ROWS) == (0, False)
+
+        # A write of 0 on the load edge of a page with failed rows: the old threshold judges it, the next page
+        # is judged against 0
+        registers.edge(write=(model.STATUS, 0xF))
+        registers.edge(write=(model.REFRESH_THRESHOLD, 500))
+        registers.edge(result=failed, write=(model.REFRESH_THRESHOLD, 0))
+        assert registers.threshold == 0
+        registers.edge()
+        assert registers.status == model.PAGE_DONE | model.REFRESH
+        registers.edge(write=(model.STATUS, 0xF))
+        registers.edge(result=failed)
+        registers.edge()
+        assert registers.status == model.PAGE_DONE
+
+        # A non-zero write on the load edge over a threshold of 0 applies from the next page
+        registers.edge(write=(model.STATUS, 0xF))
+        registers.edge(result=failed, write=(model.REFRESH_THRESHOLD, 500))
+        registers.edge()
+        assert registers.status == model.PAGE_DONE
+        registers.edge(result=failed)
+        registers.edge()
+        assert registers.status == model.PAGE_DONE | model.REFRESH
+
+    check()
+    for variant in ((model, "ApbRegisters", NewThresholdAtOnce), (model, "ApbRegisters", PreviousFailedRows),
+                    (model, "asks_refresh", corrections_only)):
+        assert fails(check, variant), variant[2].__name__
+
+
 def test_refresh_edges():
     word = page_word(20, 10, 5, 200)
 
diff --git a/model/thornbill_model.py b/model/thornbill_model.py
index 6bd5395..f26d641 100644
--- a/model/thornbill_model.py
+++ b/model/thornbill_model.py
@@ -450,12 +450,20 @@ THRESHOLD_MASK = 0x7FF
 
 
 def page_corrections(word):
-    """Sum of the four figures of a PAGE_STATUS word that the level counters add."""
+    """Sum of the four figures of a PAGE_STATUS word or page result that the level counters add."""
     return (word & 0x3F) + ((word >> 6) & 0x1F) + ((word >> 11) & 0xF) + ((word >> 16) & 0x7FF)
 
 
-def asks_refresh(word, threshold):
-    return threshold != 0 and not (word >> 15) & 1 and page_corrections(word) >= threshold
+def failed_rows(result):
+    return (result >> 27) & 0x1FF
+
+
+def asks_refresh(result, threshold):
+    """A correctable page result asks for a refresh when its corrections reach the threshold or any of its rows
+    failed row decoding at levels 1 to 3. A threshold of 0 turns both off."""
+    if threshold == 0 or (result >> 15) & 1:
+        return False
+    return page_corrections(result) >= threshold or failed_rows(result) != 0
 
 
 class ApbRegisters:
@@ -506,7 +514,7 @@ class ApbRegisters:
         if result is not None:
             self.page_status = result & ((1 << 27) - 1)
             self.failed_rows = result >> 27
-            self.loaded = (self.page_status, asks_refresh(self.page_status, self.threshold))
+            self.loaded = (self.page_status, asks_refresh(result, self.threshold))
 
         # Take the write, where a setting event wins over a clearing write
         clear_bits = 0
diff --git a/rtl/apb_registers.sv b/rtl/apb_registers.sv
index dfeeb9d..932d1aa 100644
--- a/rtl/apb_registers.sv
+++ b/rtl/apb_registers.sv
@@ -171,7 +171,8 @@ module apb_registers (
     end
   end
 
-  // Judge the refresh threshold on the edge that loads PAGE_STATUS
+  // Judge the refresh on the edge that loads PAGE_STATUS: a correctable page asks when its corrections reach
+  // the threshold or when any of its rows failed row decoding, while the threshold is not 0
   assign page_corrections = 12'(result_data[5:0]) + 12'(result_data[10:6]) + 12'(result_data[14:11])
                           + 12'(result_data[26:16]);
 
@@ -180,7 +181,7 @@ module apb_registers (
       refresh_due <= 1'b0;
     end else if (result_event) begin
       refresh_due <= (refresh_threshold != '0) && !result_data[15]
-                   && (page_corrections >= 12'(refresh_threshold));
+                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
     end
   end
 
diff --git a/tb/thornbill_ecc_tb.sv b/tb/thornbill_ecc_tb.sv
index 1f11a4a..92831d1 100644
--- a/tb/thornbill_ecc_tb.sv
+++ b/tb/thornbill_ecc_tb.sv
@@ -158,6 +158,7 @@ module thornbill_ecc_tb;
   real         threshold_times [$];
   logic [10:0] threshold_values [$];
   int          refresh_asked = 0;
+  int          refresh_on_failed_rows = 0;
   int          refresh_declined = 0;
   page_item result_queue [$];
   page_item ambiguous_queue [$];
@@ -287,22 +288,29 @@ module thornbill_ecc_tb;
 
   function automatic void apply_result(page_item page);
     logic [10:0] threshold;
+    logic reached;
+    logic failed;
     logic asked;
     string verdict;
     threshold = judged_threshold(page);
-    asked = threshold != '0 && !page.figures.status[15] && page_corrections(page) >= int'(threshold);
+    reached = page_corrections(page) >= int'(threshold);
+    failed = page.figures.failed_rows != '0;
+    asked = threshold != '0 && !page.figures.status[15] && (reached || failed);
     if (asked) begin
       model_status = model_status | REFRESH;
     end
     if (threshold != '0) begin
       refresh_asked += int'(asked);
+      refresh_on_failed_rows += int'(asked && !reached);
       refresh_declined += int'(!asked);
-      verdict = asked ? "asks for a refresh" : "no refresh";
+    end
+    if (threshold != '0 || page.load_time >= 0.0) begin
+      verdict = !asked ? "no refresh" : reached ? "asks for a refresh" : "asks for a refresh on its failed rows";
       if (page.figures.status[15]) begin
         verdict = "uncorrectable, no refresh";
       end
-      $display("cycle %0d: %s, %0d corrections, threshold %0d: %s", cycle, page_label(page), page_corrections(page),
-        threshold, verdict);
+      $display("cycle %0d: %s, %0d corrections, %0d failed rows, threshold %0d: %s", cycle, page_label(page),
+        page_corrections(page), page.figures.failed_rows, threshold, verdict);
     end
     model_count[PAGES] += 1;
     model_count[UNCORRECTABLE_PAGES] += 32'(page.figures.status[15]);
@@ -1064,6 +1072,43 @@ module thornbill_ecc_tb;
     return page;
   endfunction
 
+  // Single errors only, so that no row fails row decoding before level 4
+  function automatic page_item single_error_page();
+    page_item page;
+    page = new_page("single-error page");
+    source.code_page(page);
+    for (int frame = 0; frame < 4; frame++) begin
+      source.weighted_frame(page, frame, 0, 0, 0, 16 + source.below(33));
+    end
+    page.within_capacity = 1'b1;
+    return page;
+  endfunction
+
+  // One row with two errors, which fails row decoding at level 1 and costs three corrections
+  function automatic page_item two_error_page();
+    page_item page;
+    page = new_page("page with one two-error row");
+    source.code_page(page);
+    source.random_errors(page, source.below(PAGE_ROWS), 2);
+    page.within_capacity = 1'b1;
+    return page;
+  endfunction
+
+  // Two errors 21 bits apart in every row. The pair adds nothing to S_3, so each row fails row decoding at
+  // level 1 with its level-1 symbol still right, and the page is corrected with all 256 rows failed.
+  function automatic page_item paired_error_page();
+    page_item page;
+    int position;
+    page = new_page("page of error pairs 21 bits apart");
+    source.code_page(page);
+    for (int row = 0; row < PAGE_ROWS; row++) begin
+      position = source.below(42);
+      page.flip(row, position);
+      page.flip(row, position + 21);
+    end
+    return page;
+  endfunction
+
   function automatic page_item random_page();
     page_item page;
     page = new_page("random correctable page");
@@ -1195,16 +1240,21 @@ module thornbill_ecc_tb;
     end
   endtask
 
-  // Check that a run's threshold split its pages
-  task automatic expect_both_verdicts();
-    $display("%s: %0d pages asked for a refresh, %0d did not", test_name, refresh_asked, refresh_declined);
+  // Check that a run's threshold split its pages, and that failed rows alone asked where the run needs it
+  task automatic expect_both_verdicts(input logic on_failed_rows = 1'b0);
+    $display("%s: %0d pages asked for a refresh, %0d of them on their failed rows alone, %0d did not", test_name,
+      refresh_asked, refresh_on_failed_rows, refresh_declined);
     if (refresh_asked == 0 || refresh_declined == 0) begin
       fail("bench: the refresh threshold did not split the pages of the run");
     end
+    if (on_failed_rows && refresh_on_failed_rows == 0) begin
+      fail("bench: no page of the run asked for a refresh on its failed rows alone");
+    end
   endtask
 
   // Random correctable patterns with idle time between pages, judged against a threshold that the case pages of
-  // either seed reach and miss (176 to 278 corrections)
+  // either seed reach and miss (176 to 278 corrections). Every case page has failed rows, so those below the
+  // threshold ask too, and only the clean page and random pages without failed rows decline.
   localparam logic [31:0] RANDOM_THRESHOLD = 32'd220;
 
   task automatic test_random();
@@ -1217,7 +1267,7 @@ module thornbill_ecc_tb;
     end
     plan.push_back(clean_page());
     run_plan(400, seed % 2 == 0);
-    expect_both_verdicts();
+    expect_both_verdicts(1'b1);
   endtask
 
   // Five errors at bits 0, 23, 29, 42 and 53 of one row
@@ -1760,11 +1810,16 @@ module thornbill_ecc_tb;
   endfunction
 
   // Pages judged against REFRESH_THRESHOLD, all at the phase of pclk of the result calibration, so that the
-  // edge that loads each result is known. Each threshold follows from the page's own corrections: above, at,
-  // below, 1,024 above, 0, and 1 on an uncorrectable page. Then writes on the load edge of two pages, which
-  // must apply from the next page, and a write one edge before the load edge of a third, which applies to it.
-  localparam int REFRESH_PAGES = 10;
-  localparam logic [REFRESH_PAGES - 1:0] REFRESH_ASKED = 10'b10_1000_0110;
+  // edge that loads each result is known. Each threshold follows from the page's own corrections. Pages 0 to 3
+  // and 6 to 9 have no failed rows, so that their corrections alone decide: above, at, below and 1,024 above,
+  // then writes on the load edges of two pages, which must apply from the next page, and a write one edge before
+  // the load edge of a third, which applies to it. Pages 4 and 5 have failed rows at a threshold of 0 and on an
+  // uncorrectable page. Page 10 has failed rows and few corrections after a page without, and page 11 none after
+  // it. Page 12 has failed rows over the largest threshold, which is written to 0 on its load edge, and page 13
+  // is judged against that 0. Page 14 has 256 failed rows, FAILED_ROWS bit 8 alone, just under its threshold.
+  localparam int REFRESH_PAGES = 15;
+  localparam logic [REFRESH_PAGES - 1:0] REFRESH_ASKED = 15'b101_0110_1000_0110;
+  localparam logic [REFRESH_PAGES - 1:0] REFRESH_FAILED_ROWS = 15'b111_0100_0011_0000;
 
   task automatic refresh_cases(input int origin);
     page_item pages [$];
@@ -1773,16 +1828,28 @@ module thornbill_ecc_tb;
     real load_edge;
     logic asked;
 
-    // Pages and their corrections
+    // Pages, their corrections and failed rows
     take_cases("tests/cases/uncorrectable.hex", 0, 1);
     for (int k = 0; k < REFRESH_PAGES; k++) begin
-      page = (k == 2) ? peak_page() : (k == 5) ? plan.pop_front() : random_page();
+      case (k)
+        4, 13: page = random_page();
+        5: page = plan.pop_front();
+        10: page = two_error_page();
+        12: page = peak_page();
+        14: page = paired_error_page();
+        default: page = single_error_page();
+      endcase
       page.predict();
       page.load_time = edge_time(origin + k * PAGE_PERIOD) + result_delay_time - PCLK_PERIOD;
       total[k] = page_corrections(page);
       if (total[k] < 2) begin
         fail($sformatf("bench: %s has %0d corrections, too few for the threshold cases", page_label(page), total[k]));
       end
+      if ((page.figures.failed_rows != '0) != REFRESH_FAILED_ROWS[k] || page.figures.status[15] != (k == 5)
+          || (k == 14 && page.figures.failed_rows != 9'd256)) begin
+        fail($sformatf("bench: %s has status %04h and %0d failed rows, against the plan of refresh case %0d",
+          page_label(page), page.figures.status, page.figures.failed_rows, k));
+      end
       pages.push_back(page);
     end
     fork
@@ -1813,6 +1880,13 @@ module thornbill_ecc_tb;
           apb_write(REFRESH_THRESHOLD, 32'(total[9] + 1));
           apb_write_at(REFRESH_THRESHOLD, 32'(total[9]), load_edge - PCLK_PERIOD);
         end
+        10: apb_write(REFRESH_THRESHOLD, 32'(total[10] + 1));
+        11: apb_write(REFRESH_THRESHOLD, 32'(total[11] + 1));
+        12: begin
+          apb_write(REFRESH_THRESHOLD, 32'h7FF);
+          apb_write_at(REFRESH_THRESHOLD, 32'd0, load_edge);
+        end
+        14: apb_write(REFRESH_THRESHOLD, 32'(total[14] + 1));
         default: ;
       endcase
 
diff --git a/tests/cases/refresh_threshold/above_only.patch b/tests/cases/refresh_threshold/above_only.patch
index 3476e82..6396a71 100644
--- a/tests/cases/refresh_threshold/above_only.patch
+++ b/tests/cases/refresh_threshold/above_only.patch
@@ -1,12 +1,12 @@
 # Deliberate test change: a page asks for a refresh only above the threshold, not at it
 --- a/rtl/apb_registers.sv
 +++ b/rtl/apb_registers.sv
-@@ -180,7 +180,7 @@
+@@ -181,7 +181,7 @@
        refresh_due <= 1'b0;
      end else if (result_event) begin
        refresh_due <= (refresh_threshold != '0) && !result_data[15]
--                   && (page_corrections >= 12'(refresh_threshold));
-+                   && (page_corrections > 12'(refresh_threshold));
+-                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
++                   && ((page_corrections > 12'(refresh_threshold)) || (result_data[35:27] != '0));
      end
    end
  
diff --git a/tests/cases/refresh_threshold/drop_failed_rows.patch b/tests/cases/refresh_threshold/drop_failed_rows.patch
new file mode 100644
index 0000000..954f0d6
--- /dev/null
+++ b/tests/cases/refresh_threshold/drop_failed_rows.patch
@@ -0,0 +1,12 @@
+# Deliberate test change: failed rows no longer ask for a refresh, as in release 1.1
+--- a/rtl/apb_registers.sv
++++ b/rtl/apb_registers.sv
+@@ -181,7 +181,7 @@
+       refresh_due <= 1'b0;
+     end else if (result_event) begin
+       refresh_due <= (refresh_threshold != '0) && !result_data[15]
+-                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
++                   && (page_corrections >= 12'(refresh_threshold));
+     end
+   end
+ 
diff --git a/tests/cases/refresh_threshold/narrow_failed_rows.patch b/tests/cases/refresh_threshold/narrow_failed_rows.patch
new file mode 100644
index 0000000..905c8ad
--- /dev/null
+++ b/tests/cases/refresh_threshold/narrow_failed_rows.patch
@@ -0,0 +1,12 @@
+# Deliberate test change: the top bit of FAILED_ROWS is left out of the failed-rows term
+--- a/rtl/apb_registers.sv
++++ b/rtl/apb_registers.sv
+@@ -181,7 +181,7 @@
+       refresh_due <= 1'b0;
+     end else if (result_event) begin
+       refresh_due <= (refresh_threshold != '0) && !result_data[15]
+-                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
++                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[34:27] != '0));
+     end
+   end
+ 
diff --git a/tests/cases/refresh_threshold/previous_failed_rows.patch b/tests/cases/refresh_threshold/previous_failed_rows.patch
new file mode 100644
index 0000000..c6b7311
--- /dev/null
+++ b/tests/cases/refresh_threshold/previous_failed_rows.patch
@@ -0,0 +1,12 @@
+# Deliberate test change: the failed rows come from FAILED_ROWS, which holds the page before's, not from the held result
+--- a/rtl/apb_registers.sv
++++ b/rtl/apb_registers.sv
+@@ -181,7 +181,7 @@
+       refresh_due <= 1'b0;
+     end else if (result_event) begin
+       refresh_due <= (refresh_threshold != '0) && !result_data[15]
+-                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
++                   && ((page_corrections >= 12'(refresh_threshold)) || (failed_rows != '0));
+     end
+   end
+ 
diff --git a/tests/cases/refresh_threshold/same_edge_new.patch b/tests/cases/refresh_threshold/same_edge_new.patch
index d07a4f8..4e353e7 100644
--- a/tests/cases/refresh_threshold/same_edge_new.patch
+++ b/tests/cases/refresh_threshold/same_edge_new.patch
@@ -1,7 +1,7 @@
 # Deliberate test change: a REFRESH_THRESHOLD write on the edge that loads PAGE_STATUS applies to that page
 --- a/rtl/apb_registers.sv
 +++ b/rtl/apb_registers.sv
-@@ -175,12 +175,15 @@
+@@ -176,12 +176,15 @@
    assign page_corrections = 12'(result_data[5:0]) + 12'(result_data[10:6]) + 12'(result_data[14:11])
                            + 12'(result_data[26:16]);
  
@@ -13,9 +13,9 @@
        refresh_due <= 1'b0;
      end else if (result_event) begin
 -      refresh_due <= (refresh_threshold != '0) && !result_data[15]
--                   && (page_corrections >= 12'(refresh_threshold));
+-                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
 +      refresh_due <= (new_threshold != '0) && !result_data[15]
-+                   && (page_corrections >= 12'(new_threshold));
++                   && ((page_corrections >= 12'(new_threshold)) || (result_data[35:27] != '0));
      end
    end
  
diff --git a/tests/cases/refresh_threshold/unguarded_failed_rows.patch b/tests/cases/refresh_threshold/unguarded_failed_rows.patch
new file mode 100644
index 0000000..27084df
--- /dev/null
+++ b/tests/cases/refresh_threshold/unguarded_failed_rows.patch
@@ -0,0 +1,13 @@
+# Deliberate test change: failed rows ask for a refresh even while the threshold is 0
+--- a/rtl/apb_registers.sv
++++ b/rtl/apb_registers.sv
+@@ -181,7 +181,7 @@
+       refresh_due <= 1'b0;
+     end else if (result_event) begin
+-      refresh_due <= (refresh_threshold != '0) && !result_data[15]
+-                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
++      refresh_due <= !result_data[15] && (((refresh_threshold != '0) && (page_corrections >= 12'(refresh_threshold)))
++                   || (result_data[35:27] != '0));
+     end
+   end
+ 
diff --git a/tests/cases/refresh_threshold/unmasked_failed_rows.patch b/tests/cases/refresh_threshold/unmasked_failed_rows.patch
new file mode 100644
index 0000000..107720e
--- /dev/null
+++ b/tests/cases/refresh_threshold/unmasked_failed_rows.patch
@@ -0,0 +1,13 @@
+# Deliberate test change: failed rows ask for a refresh on an uncorrectable page too
+--- a/rtl/apb_registers.sv
++++ b/rtl/apb_registers.sv
+@@ -181,7 +181,7 @@
+       refresh_due <= 1'b0;
+     end else if (result_event) begin
+-      refresh_due <= (refresh_threshold != '0) && !result_data[15]
+-                   && ((page_corrections >= 12'(refresh_threshold)) || (result_data[35:27] != '0));
++      refresh_due <= (refresh_threshold != '0) && ((!result_data[15] && (page_corrections >= 12'(refresh_threshold)))
++                   || (result_data[35:27] != '0));
+     end
+   end
+ 
diff --git a/tests/units/apb_registers_tb.sv b/tests/units/apb_registers_tb.sv
index 1c68c24..2312c52 100644
--- a/tests/units/apb_registers_tb.sv
+++ b/tests/units/apb_registers_tb.sv
@@ -115,17 +115,18 @@ module apb_registers_tb;
   endfunction
 
   function automatic logic asks_refresh(input logic [35:0] data, input logic [10:0] threshold);
-    return threshold != '0 && !data[15] && corrections(data) >= int'(threshold);
+    return threshold != '0 && !data[15] && (corrections(data) >= int'(threshold) || data[35:27] != '0);
   endfunction
 
-  // A correctable page with a given number of corrections (0 to 1,080), spread over the levels in random order
-  function automatic logic [35:0] result_with(input int total);
+  // A correctable page with a given number of corrections (0 to 1,080), spread over the levels in random order,
+  // and a given number of failed rows
+  function automatic logic [35:0] result_with(input int total, input int failed = 0);
     logic [35:0] data;
     int left;
     int take;
     int limit [4] = '{32, 16, 8, 1024};
     int first;
-    data = 36'(9'($urandom_range(256))) << 27;
+    data = 36'(9'(failed)) << 27;
     left = total;
     first = $urandom_range(3);
     for (int k = 0; k < 4; k++) begin
@@ -522,6 +523,8 @@ module apb_registers_tb;
   endtask
 
   // One page against a threshold, with STATUS cleared before it; counts the outcomes
+  int on_failed_rows;
+
   task automatic refresh_case(input logic [35:0] data, input logic [10:0] threshold, inout int asked,
                               inout int declined);
     apb_write(REFRESH_THRESHOLD, {21'h1F_FFFF, threshold});
@@ -531,11 +534,12 @@ module apb_registers_tb;
     page(data);
     if (asks_refresh(data, threshold)) begin
       asked++;
+      on_failed_rows += int'(corrections(data) < int'(threshold));
     end else begin
       declined++;
     end
-    check_all($sformatf("threshold %0d, %0d corrections%s", threshold, corrections(data),
-      data[15] ? ", uncorrectable" : ""));
+    check_all($sformatf("threshold %0d, %0d corrections, %0d failed rows%s", threshold, corrections(data),
+      data[35:27], data[15] ? ", uncorrectable" : ""));
   endtask
 
   logic [31:0] value;
@@ -909,6 +913,7 @@ module apb_registers_tb;
     expected_ctrl = 5'h11;
     asked = 0;
     declined = 0;
+    on_failed_rows = 0;
     for (int k = 0; k <= 11; k++) begin
       for (int step = -1; step <= 1; step++) begin
         threshold = (k == 11) ? 1080 : 1 << k;
@@ -934,14 +939,47 @@ module apb_registers_tb;
     end
     for (int k = 0; k < 24; k++) begin
       data = random_result();
+      if ((k / 4) % 2 == 0) begin
+        data[35:27] = '0;
+      end
       threshold = (k % 4 == 0) ? 0 : (k % 4 == 1) ? $urandom_range(2047) : corrections(data) + k % 4 - 2;
       refresh_case(data, 11'(threshold), asked, declined);
       data[15] = 1'b1;
       refresh_case(data, 11'd1, asked, declined);
     end
-    $display("apb_registers_tb: %0d pages asked for a refresh, %0d did not", asked, declined);
-    if (asked < 10 || declined < 10) begin
-      fail("the refresh cases did not give both outcomes");
+
+    // Failed rows ask below any non-zero threshold, each FAILED_ROWS bit alone, but not at 0 or when uncorrectable
+    for (int k = 0; k <= 9; k++) begin
+      data = result_with($urandom_range(1079), (k == 9) ? 256 : 1 << k);
+      refresh_case(data, 11'(corrections(data) + 1), asked, declined);
+      refresh_case(data, 11'h7FF, asked, declined);
+      refresh_case(data, 11'd0, asked, declined);
+      data[15] = 1'b1;
+      refresh_case(data, 11'd1, asked, declined);
+    end
+
+    // The page's own failed rows decide, not those of the page before, which FAILED_ROWS still holds
+    for (int k = 0; k < 4; k++) begin
+      data = result_with(100, (k % 2 == 1) ? $urandom_range(1, 256) : 0);
+      refresh_case(data, 11'd101, asked, declined);
+    end
+
+    // Failed rows and corrections at or above the threshold, both on one page
+    for (int k = 0; k < 8; k++) begin
+      threshold = (k == 0) ? 1 : (k == 1) ? 1080 : $urandom_range(1, 1080);
+      total = (k % 2 == 0) ? threshold : $urandom_range(threshold, 1080);
+      data = result_with(total, (k < 2) ? 1 << (8 * k) : $urandom_range(1, 256));
+      refresh_case(data, 11'(threshold), asked, declined);
+      apb_read(STATUS, value);
+      if (value[3] !== 1'b1) begin
+        fail($sformatf("a page with %0d failed rows and %0d corrections did not ask for a refresh at threshold %0d",
+          data[35:27], total, threshold));
+      end
+    end
+    $display("apb_registers_tb: %0d pages asked for a refresh, %0d of them on their failed rows alone, %0d did not",
+      asked, on_failed_rows, declined);
+    if (asked < 10 || declined < 10 || on_failed_rows < 10) begin
+      fail("the refresh cases did not give every outcome");
     end
 
     // A REFRESH_THRESHOLD write and the edge that loads PAGE_STATUS: the page is judged against the old value.
@@ -985,6 +1023,104 @@ module apb_registers_tb;
     end
     $display("apb_registers_tb: REFRESH_THRESHOLD write met the load of PAGE_STATUS %0d times", hits);
 
+    // A REFRESH_THRESHOLD write of 0 and the load of a page with failed rows, over a threshold above its
+    // corrections: the page asks when the write lands on its load edge or later, and the next page does not
+    hits = 0;
+    for (int delay = 0; delay < 24; delay++) begin
+      data = result_with(300, $urandom_range(1, 256));
+      apb_write(REFRESH_THRESHOLD, 32'd301);
+      apb_write(STATUS, 32'hF);
+      expected_threshold = 11'd301;
+      expected_status = '0;
+      fork
+        begin
+          wait_pclk(4);
+          apb_write(REFRESH_THRESHOLD, 32'd0);
+        end
+        begin
+          repeat (delay) @(posedge clk);
+          send_page(data);
+        end
+      join
+      wait_pclk(12);
+      if (apply_edge - 1 > threshold_edge) begin
+        expected_threshold = 11'd0;
+      end
+      expect_page(data);
+      expected_threshold = 11'd0;
+      if (apply_edge - 1 == threshold_edge) begin
+        hits++;
+        if (!expected_status[3]) begin
+          fail("a page with failed rows did not ask for a refresh over the threshold held before its load edge");
+        end
+      end
+      check_all("REFRESH_THRESHOLD write of 0 and page result with failed rows");
+      apb_write(STATUS, 32'hF);
+      expected_status = '0;
+      page(data);
+      check_all("page with failed rows after a REFRESH_THRESHOLD write of 0");
+    end
+    if (hits == 0) begin
+      fail("REFRESH_THRESHOLD write of 0 never met the load of a page with failed rows");
+    end
+    $display("apb_registers_tb: REFRESH_THRESHOLD write of 0 met the load of a page with failed rows %0d times", hits);
+
+    // A REFRESH_THRESHOLD write from 0 and the load of a page with failed rows and corrections below the new value:
+    // the page asks only when the write lands before its load edge, and the next such page asks
+    hits = 0;
+    for (int delay = 0; delay < 24; delay++) begin
+      logic [10:0] new_threshold;
+      logic written_before;
+      new_threshold = 11'($urandom_range(1, 1080));
+      data = result_with($urandom_range(new_threshold - 1), $urandom_range(1, 256));
+      apb_write(REFRESH_THRESHOLD, 32'd0);
+      apb_write(STATUS, 32'hF);
+      expected_threshold = 11'd0;
+      expected_status = '0;
+      fork
+        begin
+          wait_pclk(4);
+          apb_write(REFRESH_THRESHOLD, 32'(new_threshold));
+        end
+        begin
+          repeat (delay) @(posedge clk);
+          send_page(data);
+        end
+      join
+      wait_pclk(12);
+      written_before = apply_edge - 1 > threshold_edge;
+      if (written_before) begin
+        expected_threshold = new_threshold;
+      end
+      expect_page(data);
+      expected_threshold = new_threshold;
+      if (apply_edge - 1 == threshold_edge) begin
+        hits++;
+      end
+      apb_read(STATUS, value);
+      if (value[3] !== written_before) begin
+        fail($sformatf("REFRESH %b for a page with failed rows loaded on edge %0d, threshold 0 to %0d on edge %0d",
+          value[3], apply_edge - 1, new_threshold, threshold_edge));
+      end
+      check_all("REFRESH_THRESHOLD write from 0 and page result with failed rows");
+
+      // Judge the next page against the new threshold
+      apb_write(STATUS, 32'hF);
+      expected_status = '0;
+      page(result_with($urandom_range(new_threshold - 1), $urandom_range(1, 256)));
+      apb_read(STATUS, value);
+      if (value[3] !== 1'b1) begin
+        fail($sformatf("a page with failed rows did not ask for a refresh after the threshold went from 0 to %0d",
+          new_threshold));
+      end
+      check_all("page with failed rows after a REFRESH_THRESHOLD write from 0");
+    end
+    if (hits == 0) begin
+      fail("REFRESH_THRESHOLD write from 0 never met the load of a page with failed rows");
+    end
+    $display("apb_registers_tb: REFRESH_THRESHOLD write from 0 met the load of a page with failed rows %0d times",
+      hits);
+
     // A CTRL write of IRQ_REFRESH and a page that asks for a refresh on one edge
     apb_write(REFRESH_THRESHOLD, 32'd1);
     expected_threshold = 11'd1;
@@ -1021,6 +1157,63 @@ module apb_registers_tb;
     end
     $display("apb_registers_tb: CTRL write of IRQ_REFRESH met REFRESH %0d times", hits);
 
+    // A STATUS write of 1 to REFRESH on the edge that sets it, from a page that asks on its failed rows alone,
+    // with IRQ_REFRESH set and then clear
+    apb_write(REFRESH_THRESHOLD, 32'd501);
+    expected_threshold = 11'd501;
+    for (int irq_refresh = 1; irq_refresh >= 0; irq_refresh--) begin
+      logic [4:0] ctrl_value;
+      ctrl_value = (irq_refresh == 1) ? 5'h11 : 5'h01;
+      hits = 0;
+      for (int delay = 0; delay < 24; delay++) begin
+        logic refresh_kept;
+        apb_write(CTRL, 32'(ctrl_value));
+        apb_write(STATUS, 32'hF);
+        expected_ctrl = ctrl_value;
+        expected_status = '0;
+        irq_rise_edge = 0;
+        data = result_with($urandom_range(500), $urandom_range(1, 256));
+        fork
+          begin
+            wait_pclk(4);
+            apb_write(STATUS, 32'h8);
+          end
+          begin
+            repeat (delay) @(posedge clk);
+            send_page(data);
+          end
+        join
+        wait_pclk(12);
+        expect_page(data);
+        refresh_kept = apply_edge >= status_write_edge;
+        expected_status[3] = refresh_kept;
+        apb_read(STATUS, value);
+        if (value[3] !== refresh_kept) begin
+          fail($sformatf("REFRESH %b after a page with failed rows set it on edge %0d, STATUS write of 1 on edge %0d",
+            value[3], apply_edge, status_write_edge));
+        end
+        if (irq !== (ctrl_value[4] && refresh_kept)) begin
+          fail($sformatf("irq %b with IRQ_REFRESH %b, REFRESH set on edge %0d, STATUS write of 1 on edge %0d",
+            irq, ctrl_value[4], apply_edge, status_write_edge));
+        end
+        if (apply_edge == status_write_edge) begin
+          hits++;
+          if (irq_refresh == 1 && irq_rise_edge != apply_edge + 1) begin
+            fail("irq did not follow REFRESH on the next edge when a STATUS write of 1 met it");
+          end
+        end
+        if (irq_refresh == 0 && irq_rise_edge != 0) begin
+          fail($sformatf("irq rose on edge %0d with IRQ_REFRESH clear", irq_rise_edge));
+        end
+        check_all($sformatf("STATUS write of 1 to REFRESH and a page with failed rows, IRQ_REFRESH %0d", irq_refresh));
+      end
+      if (hits == 0) begin
+        fail($sformatf("STATUS write of 1 to REFRESH never met a page with failed rows, IRQ_REFRESH %0d", irq_refresh));
+      end
+      $display("apb_registers_tb: STATUS write of 1 to REFRESH met a page with failed rows %0d times, IRQ_REFRESH %0d",
+        hits, irq_refresh);
+    end
+
     // A page result and a framing error on one edge
     hits = 0;
     for (int delay = 0; delay < 16; delay++) begin
