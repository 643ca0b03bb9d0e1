diff --git a/model/ctm_model.py b/model/ctm_model.py
index ea75a21..00bf169 100644
--- a/model/ctm_model.py
+++ b/model/ctm_model.py
@@ -53,6 +53,7 @@ READ_RETURN_BOUND = 60
 # ----------------------------------------------------------------------------
 
 COUNTER_BITS = 16
+COUNTER_LIMIT = (1 << COUNTER_BITS) - 1
 
 # Byte address: name, access, reset value
 REGISTERS = {
@@ -85,6 +86,89 @@ def register_reset_read(address):
     return 0 if access == "WO" else value
 
 
+# ----------------------------------------------------------------------------
+# Error counters
+# ----------------------------------------------------------------------------
+
+# Counters that a write clears, from release 1.1. Writes to the other
+# counters still do nothing.
+CLEARED_BY_WRITE = ("ECC_CORRECTED", "ECC_UNCORRECTABLE", "STRAY_BEATS")
+
+# Edges from the one that samples a beat to the one that counts its event
+EVENT_LATENCY = 2
+
+
+def counter_cleared(address):
+    """Name of the counter that an AXI write to the byte address clears, or None."""
+    if address % 4 or address not in REGISTERS:
+        return None
+    name = REGISTERS[address][0]
+    return name if name in CLEARED_BY_WRITE else None
+
+
+class ErrorCounter:
+    """One sys_clk error counter, one step per sys_clk edge.
+
+    Release 1.1: the count holds at COUNTER_LIMIT, and a write clears it at
+    the edge at which axi_bvalid rises and at the edge before. An event at
+    either edge is lost. With fault="wrap" the counter keeps release 1.0's
+    behaviour, wrapping at 2^16 and ignoring writes, and the checks must fail.
+    """
+
+    def __init__(self, fault=None):
+        self.fault = fault
+        self.value = 0
+
+    def step(self, event=False, clear=False):
+        if self.fault == "wrap":
+            if event:
+                self.value = (self.value + 1) % (1 << COUNTER_BITS)
+        elif clear:
+            self.value = 0
+        elif event and self.value != COUNTER_LIMIT:
+            self.value += 1
+
+
+def clear_edges(response):
+    """Edges at which a write whose axi_bvalid rises at edge response clears."""
+    return (response - 1, response)
+
+
+def check_error_counter(fault=None):
+    """A counter through its limit, and a clear that meets an event on every edge.
+
+    Returns the count read after the clear, which is the number of events
+    counted after the response edge.
+    """
+    counter = ErrorCounter(fault)
+    for _ in range(COUNTER_LIMIT - 1):
+        counter.step(event=True)
+    if counter.value != COUNTER_LIMIT - 1:
+        raise AssertionError(f"counter reads {counter.value:#06x} after {COUNTER_LIMIT - 1} events")
+    counter.step(event=True)
+    for _ in range(5):
+        if counter.value != COUNTER_LIMIT:
+            raise AssertionError(f"counter reads {counter.value:#06x} past its limit")
+        counter.step(event=True)
+
+    # Beats sampled on every edge from 0, the response at edge 20, then 40
+    # edges more
+    response = 20
+    sampled = range(0, response + 40)
+    for edge in range(response + 40 + EVENT_LATENCY):
+        event = edge - EVENT_LATENCY in sampled
+        counter.step(event=event, clear=edge in clear_edges(response))
+    expected = sum(1 for edge in sampled if edge + EVENT_LATENCY > response)
+    if counter.value != expected:
+        raise AssertionError(f"counter reads {counter.value} after a clear in a run of events, "
+                             f"expected {expected}")
+
+    cleared = [address for address in range(0x100) if counter_cleared(address)]
+    if cleared != [0x24, 0x28, 0x44]:
+        raise AssertionError(f"writes to {[hex(a) for a in cleared]} clear a counter")
+    return counter.value
+
+
 # ----------------------------------------------------------------------------
 # Address map
 # ----------------------------------------------------------------------------
@@ -221,7 +305,8 @@ class ReadPath:
     A READ is outstanding from its own cycle until its fourth beat is taken.
     A beat with none outstanding is dropped and counted as stray. With
     fault="stray" every beat is taken against the FIFO's read slot, stale or
-    not, and the checks must fail.
+    not, and the checks must fail. The counters are those of release 1.1,
+    which hold at their limit.
     """
 
     def __init__(self, fault=None):
@@ -234,9 +319,9 @@ class ReadPath:
         self.read_pointer = 0
         self.count = 0
         self.beat = 0
-        self.ecc_corrected = 0
-        self.ecc_uncorrectable = 0
-        self.stray_beats = 0
+        self.ecc_corrected = ErrorCounter()
+        self.ecc_uncorrectable = ErrorCounter()
+        self.stray_beats = ErrorCounter()
 
     def state(self):
         return (tuple(self.memory), self.write_pointer, self.read_pointer, self.count, self.beat)
@@ -256,7 +341,7 @@ class ReadPath:
             return None
 
         if self.count == 0 and self.fault != "stray":
-            self.stray_beats = (self.stray_beats + 1) % (1 << COUNTER_BITS)
+            self.stray_beats.step(event=True)
             return None
 
         data, error = beat
@@ -266,9 +351,9 @@ class ReadPath:
         tile = (tag >> 10) & 1
         address = ((tag & 0x3FF) + stride * self.beat) % TILE_WORDS
         if not zero and error == "single":
-            self.ecc_corrected = (self.ecc_corrected + 1) % (1 << COUNTER_BITS)
+            self.ecc_corrected.step(event=True)
         if not zero and error == "double":
-            self.ecc_uncorrectable = (self.ecc_uncorrectable + 1) % (1 << COUNTER_BITS)
+            self.ecc_uncorrectable.step(event=True)
 
         self.beat = (self.beat + 1) % BURST
         if self.beat == 0:
@@ -357,12 +442,12 @@ def check_read_return(layout, seed, fault=None):
                              f"first at address {wrong[0]}")
     if path.count != 0 or path.beat != 0:
         raise AssertionError(f"layout {'RA'[layout]}: tag FIFO holds {path.count} tags at the end")
-    if path.stray_beats != strays_sent:
-        raise AssertionError(f"layout {'RA'[layout]}: STRAY_BEATS {path.stray_beats}, "
+    if path.stray_beats.value != strays_sent:
+        raise AssertionError(f"layout {'RA'[layout]}: STRAY_BEATS {path.stray_beats.value}, "
                              f"{strays_sent} stray beats sent")
-    if path.ecc_corrected != corrected_sent or path.ecc_uncorrectable != 0:
-        raise AssertionError(f"layout {'RA'[layout]}: ECC counters {path.ecc_corrected} and "
-                             f"{path.ecc_uncorrectable}, expected {corrected_sent} and 0")
+    if path.ecc_corrected.value != corrected_sent or path.ecc_uncorrectable.value != 0:
+        raise AssertionError(f"layout {'RA'[layout]}: ECC counters {path.ecc_corrected.value} and "
+                             f"{path.ecc_uncorrectable.value}, expected {corrected_sent} and 0")
     return strays_sent, corrected_sent
 
 
@@ -606,10 +691,10 @@ def main():
     parser = argparse.ArgumentParser(description="Corner-turn address sequence model")
     parser.add_argument("--sizes", type=int, nargs="*", default=list(PAGE_SIZES))
     parser.add_argument("--half-apertures", type=int, default=8)
-    parser.add_argument("--fault", choices=["layout", "interlock", "stray"], default=None,
+    parser.add_argument("--fault", choices=["layout", "interlock", "stray", "wrap"], default=None,
                         help="run with a wrong layout A formula, an interlock one word "
-                             "group short, or stray read beats taken as data; the checks "
-                             "must fail")
+                             "group short, stray read beats taken as data, or error "
+                             "counters that wrap and ignore writes; the checks must fail")
     parser.add_argument("--order", type=int, metavar="N", default=None,
                         help="print the output order of one half aperture of page size N")
     parser.add_argument("--valid-lines", type=int, default=None)
@@ -626,11 +711,23 @@ def main():
     leads = {}
 
     # Register map
-    print("address  name               access  reset")
+    print("address  name               access  reset       write")
     for address in range(0, 0x100, 4):
         if address in REGISTERS:
             name, access, value = REGISTERS[address]
-            print(f"0x{address:02X}     {name:<18} {access:<7} 0x{register_reset_read(address):08X}")
+            write = "clears" if counter_cleared(address) else ""
+            print(f"0x{address:02X}     {name:<18} {access:<7} 0x{register_reset_read(address):08X}  "
+                  f"{write}".rstrip())
+    print()
+
+    # Error counters
+    try:
+        after = check_error_counter(fault=args.fault)
+        print(f"error counters: hold at 0x{COUNTER_LIMIT:04X}, {after} events counted after a "
+              f"clear in a run of events, clears at 0x24, 0x28 and 0x44 only")
+    except AssertionError as error:
+        print(f"FAIL {error}")
+        failures += 1
     print()
 
     # Read return with stray beats
diff --git a/model/run.sh b/model/run.sh
index 81085f8..3ce11db 100755
--- a/model/run.sh
+++ b/model/run.sh
@@ -97,7 +97,7 @@ else
     failures=$((failures + 1))
 fi
 
-for fault in layout interlock stray; do
+for fault in layout interlock stray wrap; do
     if python3 "$root/model/ctm_model.py" --sizes 256 --fault $fault > "reference_$fault.log" 2>&1; then
         echo "reference model, $fault fault  NOT CAUGHT"
         failures=$((failures + 1))
