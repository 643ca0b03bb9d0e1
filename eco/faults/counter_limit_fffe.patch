deliberate test bug: the error counters stop at 16'hFFFE

--- a/eco/counters_rtl.patch
+++ b/eco/counters_rtl.patch
@@ -20,7 +20,7 @@
 +  // Each counter holds at 16'hFFFF and is cleared by a register write. A
 +  // clear wins over an event in the same cycle.
 +
-+  localparam logic [15:0] COUNT_LIMIT = 16'hFFFF;
++  localparam logic [15:0] COUNT_LIMIT = 16'hFFFE;
  
    always_ff @(posedge clk) begin
      if (reset) begin
