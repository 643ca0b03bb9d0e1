diff --git a/tb/ctm_phy_model.sv b/tb/ctm_phy_model.sv
index 3bfe7d6..c5a9c23 100644
--- a/tb/ctm_phy_model.sv
+++ b/tb/ctm_phy_model.sv
@@ -50,12 +50,25 @@ module ctm_phy_model (
   bit        stray_in_reset    = 1'b0;
   bit        keep_in_reset     = 1'b0;
 
+  // stray_burst beats go out back to back, one in every cycle in which a
+  // stray beat may be sent, ahead of stray_percent.
+  int        stray_burst       = 0;
+
+  // Kind of the beat on the read pins
+  localparam int BEAT_NONE   = 0;
+  localparam int BEAT_SINGLE = 1;
+  localparam int BEAT_DOUBLE = 2;
+  localparam int BEAT_STRAY  = 3;
+
+  int        driven_kind       = BEAT_NONE;
+
   // --------------------------------------------------------------------------
   // State
   // --------------------------------------------------------------------------
 
   typedef struct packed {
     longint      ready;
+    logic [1:0]  injected;
     logic [71:0] data;
   } return_t;
   return_t returns [$];
@@ -130,8 +143,9 @@ module ctm_phy_model (
         ready += next_random() % (latency_spread + 1);
       if (ready <= last_ready)
         ready = last_ready + 1;
-      entry.ready = ready;
-      entry.data  = beat_data;
+      entry.ready    = ready;
+      entry.injected = 2'(u_sdram.beat_error);
+      entry.data     = beat_data;
       returns.push_back(entry);
       last_ready = ready;
     end
@@ -229,9 +243,14 @@ module ctm_phy_model (
         stray = stray_after_reset[run_cycles];
         if (stray)
           stray_after_reset[run_cycles] = 1'b0;
-      end else if (stray_percent > 0 && beats_expected == 0 && returns.size() == 0 &&
+      end else if (beats_expected == 0 && returns.size() == 0 &&
                    {dfi_cs_n, dfi_ras_n, dfi_cas_n, dfi_we_n} !== 4'b0101) begin
-        stray = (next_random() % 100) < stray_percent;
+        if (stray_burst > 0) begin
+          stray = 1'b1;
+          stray_burst--;
+        end else if (stray_percent > 0) begin
+          stray = (next_random() % 100) < stray_percent;
+        end
       end
     end
 
@@ -242,6 +261,7 @@ module ctm_phy_model (
       entry = returns.pop_front();
       dfi_rddata       <= entry.data;
       dfi_rddata_valid <= 1'b1;
+      driven_kind      = int'(entry.injected);
       beats_returned++;
       if (!rst_n)
         beats_in_reset++;
@@ -250,6 +270,7 @@ module ctm_phy_model (
       else
         beats_expected--;
     end else begin
+      driven_kind      = BEAT_NONE;
       noise[31:0]      = next_random();
       noise[63:32]     = next_random();
       noise[71:64]     = 8'(next_random());
@@ -259,6 +280,7 @@ module ctm_phy_model (
 
     // The third edge after rst_sys_n rises is the first to sample a beat
     if (stray) begin
+      driven_kind = BEAT_STRAY;
       if (rst_n && run_cycles >= 2)
         strays_counted++;
       else
diff --git a/tb/ctm_sdram_model.sv b/tb/ctm_sdram_model.sv
index 4612cbc..2b5e37c 100644
--- a/tb/ctm_sdram_model.sv
+++ b/tb/ctm_sdram_model.sv
@@ -73,6 +73,7 @@ module ctm_sdram_model;
   typedef struct packed {
     longint      due;
     bit          written;
+    bit          fresh;
     logic [71:0] data;
   } beat_t;
   beat_t beats [$];
@@ -82,6 +83,7 @@ module ctm_sdram_model;
   bit     refresh_armed = 1'b0;
 
   logic [71:0] storage [int unsigned];
+  bit          unread  [int unsigned];
 
   // --------------------------------------------------------------------------
   // Error injection and statistics
@@ -95,6 +97,9 @@ module ctm_sdram_model;
   int injected_double     = 0;
   int eligible_beats      = 0;
 
+  // Error put into the beat of the current cycle: 0 none, 1 single, 2 double
+  int beat_error          = 0;
+
   typedef struct packed {
     logic [63:0] original;
     logic [63:0] delivered;
@@ -357,6 +362,8 @@ module ctm_sdram_model;
       key = location(bank, bank_row[bank], (column & ~3) + beat);
       entry.due = cycle + mode_cl + longint'(beat);
       entry.written = storage.exists(key);
+      entry.fresh   = unread.exists(key);
+      unread.delete(key);
       if (entry.written) begin
         entry.data = storage[key];
       end else begin
@@ -378,7 +385,8 @@ module ctm_sdram_model;
 
   function automatic void do_write(input int bank, input logic [12:0] address,
                                    input logic data_enable, input logic [71:0] data);
-    int column;
+    int          column;
+    int unsigned key;
     column = int'(address[9:0]);
     if (!column_command_legal("WRITE", bank))
       return;
@@ -392,7 +400,9 @@ module ctm_sdram_model;
                         cycle, read_window_start[i], read_window_end[i]));
     if (last_read_bank != bank && cycle - last_read_cmd == mode_cl + 5)
       cover_hits[COVER_READ_WRITE]++;
-    storage[location(bank, bank_row[bank], column)] = data;
+    key          = location(bank, bank_row[bank], column);
+    storage[key] = data;
+    unread[key]  = 1'b1;
     last_write_at[bank] = cycle;
     count_write++;
     if (address[10])
@@ -527,6 +537,7 @@ module ctm_sdram_model;
                                       output logic [71:0] beat_data);
     beat_valid = 1'b0;
     beat_data  = '0;
+    beat_error = 0;
     cycle++;
 
     if (!check_enable) begin
@@ -608,11 +619,13 @@ module ctm_sdram_model;
       if (entry.due != cycle)
         error("read beat schedule slipped");
       beat_valid = 1'b1;
-      // Unwritten locations return noise on masked beats, whose ECC events
-      // are not counted, so they are never corrupted. An if statement keeps
-      // the call, which counts beats, off the unwritten ones.
+      // Masked beats, whose ECC events are not counted, return noise from
+      // unwritten locations or words that an earlier half aperture left and
+      // that its read-out has read. Only a word's first read after its write
+      // is corrupted, so masked beats never are. An if statement keeps the
+      // call, which counts beats, off the others.
       beat_data = entry.data;
-      if (entry.written)
+      if (entry.fresh)
         beat_data = corrupt(entry.data);
     end
   endfunction
@@ -635,6 +648,7 @@ module ctm_sdram_model;
       result[first] = ~result[first];
       injected_single++;
       inject_single_left--;
+      beat_error = 1;
     end else if (inject_double_left > 0 && inject_double_every > 0 &&
                  eligible_beats % inject_double_every == 0) begin
       first  = int'(next_random() % 72);
@@ -645,6 +659,7 @@ module ctm_sdram_model;
       result[second] = ~result[second];
       injected_double++;
       inject_double_left--;
+      beat_error = 2;
       if (result[63:0] != word[63:0])
         corruptions.push_back('{original: word[63:0], delivered: result[63:0]});
     end
diff --git a/tb/ctm_tb.sv b/tb/ctm_tb.sv
index 3beacea..db7dfd7 100644
--- a/tb/ctm_tb.sv
+++ b/tb/ctm_tb.sv
@@ -440,6 +440,87 @@ module ctm_tb;
     end
   end
 
+  // --------------------------------------------------------------------------
+  // Error counter model
+  // --------------------------------------------------------------------------
+  // ECC_CORRECTED, ECC_UNCORRECTABLE and STRAY_BEATS as the pins show them. A
+  // beat sampled at edge E counts at E + 2, and a count holds at 16'hFFFF. A
+  // write to a counter clears it at the edge at which axi_bvalid rises and at
+  // the edge before, and an event at either edge is lost. That edge before is
+  // known only one edge later, so each edge is settled one edge behind the
+  // design. The PHY's beat kinds 1 to 3 are counters 0 to 2.
+
+  localparam int COUNTER_CORRECTED     = 0;
+  localparam int COUNTER_UNCORRECTABLE = 1;
+  localparam int COUNTER_STRAY         = 2;
+  localparam longint EVENT_HISTORY     = 256;
+
+  localparam logic [7:0] COUNTER_ADDRESS [3] = '{REG_ECC_CORRECTED, REG_ECC_UNCORRECTABLE,
+                                                 REG_STRAY_BEATS};
+
+  longint      model_edge     = 0;
+  int          sampled_kind   [4];
+  int          event_run      [3];
+  logic [7:0]  write_address  = '0;
+  bit          response_last  = 1'b0;
+  int          clear_last     = -1;
+  logic [15:0] model_count    [3];
+  longint      model_events   [3];
+  longint      clear_edge     [3];
+  bit          counted_at     [3][EVENT_HISTORY];
+
+  initial begin
+    sampled_kind = '{default: 0};
+    event_run    = '{default: 0};
+    model_count  = '{default: '0};
+    model_events = '{default: 0};
+    clear_edge   = '{default: -1};
+  end
+
+  always @(posedge axi_clock)
+    if (axi_awvalid && axi_awready === 1'b1)
+      write_address = axi_awaddr;
+
+  always @(posedge sys_clk) begin
+    int kind;
+    model_edge++;
+    kind = dfi_rddata_valid === 1'b1 ? u_phy.driven_kind : 0;
+    sampled_kind[int'(model_edge % 4)] = kind;
+    for (int counter = 0; counter < 3; counter++)
+      event_run[counter] = kind == counter + 1 ? event_run[counter] + 1 : 0;
+  end
+
+  always @(negedge sys_clk) begin
+    int     clear_now;
+    int     kind;
+    longint settled;
+    bit     counted;
+
+    clear_now = -1;
+    if (axi_bvalid === 1'b1 && !response_last)
+      for (int counter = 0; counter < 3; counter++)
+        if (write_address == COUNTER_ADDRESS[counter]) begin
+          clear_now           = counter;
+          clear_edge[counter] = model_edge;
+        end
+    response_last = axi_bvalid === 1'b1;
+
+    // Edge model_edge - 1 counts the beat sampled at model_edge - 3
+    settled = model_edge - 1;
+    kind    = sampled_kind[int'((model_edge + 1) % 4)];
+    for (int counter = 0; counter < 3; counter++) begin
+      counted = kind == counter + 1;
+      counted_at[counter][int'(settled % EVENT_HISTORY)] = counted;
+      if (counted)
+        model_events[counter]++;
+      if (rst_sys_n !== 1'b1 || clear_last == counter || clear_now == counter)
+        model_count[counter] = '0;
+      else if (counted && model_count[counter] != 16'hffff)
+        model_count[counter]++;
+    end
+    clear_last = clear_now;
+  end
+
   // --------------------------------------------------------------------------
   // Run control
   // --------------------------------------------------------------------------
@@ -1528,6 +1609,193 @@ module ctm_tb;
     reg_expect(REG_STATUS, 32'h10, "STATUS after system reset in scan capture");
   endtask
 
+  // --------------------------------------------------------------------------
+  // Error counters at their limit, cleared by writes
+  // --------------------------------------------------------------------------
+
+  // Every event of the counter made so far has been counted
+  function automatic bit counter_quiet(input int counter);
+    case (counter)
+      COUNTER_CORRECTED:
+        return u_phy.u_sdram.inject_single_left == 0 &&
+               model_events[counter] == longint'(u_phy.u_sdram.injected_single);
+      COUNTER_UNCORRECTABLE:
+        return u_phy.u_sdram.inject_double_left == 0 &&
+               model_events[counter] == longint'(u_phy.u_sdram.injected_double);
+      default:
+        return u_phy.stray_burst == 0 &&
+               model_events[counter] == longint'(u_phy.strays_counted);
+    endcase
+  endfunction
+
+  task automatic counter_settle(input int counter);
+    while (!counter_quiet(counter))
+      @(posedge sys_clk);
+    sys_wait(2);
+  endtask
+
+  task automatic counter_expect(input int counter, input logic [15:0] expected,
+                                input string what);
+    counter_settle(counter);
+    if (model_count[counter] !== expected)
+      fail($sformatf("%s: the counter model holds %h, expected %h", what, model_count[counter],
+                     expected));
+    reg_expect(COUNTER_ADDRESS[counter], {16'h0, expected}, what);
+  endtask
+
+  task automatic counters_expect(input logic [15:0] corrected, input logic [15:0] uncorrectable,
+                                 input logic [15:0] stray, input string what);
+    counter_expect(COUNTER_CORRECTED, corrected, {"ECC_CORRECTED ", what});
+    counter_expect(COUNTER_UNCORRECTABLE, uncorrectable, {"ECC_UNCORRECTABLE ", what});
+    counter_expect(COUNTER_STRAY, stray, {"STRAY_BEATS ", what});
+  endtask
+
+  task automatic send_strays(input int count);
+    u_phy.stray_burst = count;
+    counter_settle(COUNTER_STRAY);
+  endtask
+
+  task automatic inject_errors(input int singles, input int doubles);
+    u_phy.u_sdram.inject_single_left = singles;
+    u_phy.u_sdram.inject_double_left = doubles;
+  endtask
+
+  // One event counted and then cleared, two lost and the first counted after
+  // the clear, at the edges from two before the response to one after it
+  function automatic bit clear_met_events(input int counter);
+    for (longint edge_index = clear_edge[counter] - 2; edge_index <= clear_edge[counter] + 1;
+         edge_index++)
+      if (!counted_at[counter][int'(edge_index % EVENT_HISTORY)])
+        return 1'b0;
+    return 1'b1;
+  endfunction
+
+  task automatic check_clear_met(input int counter, input string what);
+    if (!clear_met_events(counter))
+      fail($sformatf("%s: the clear at edge %0d did not meet an event at every edge from %0d to %0d",
+                     what, clear_edge[counter], clear_edge[counter] - 2,
+                     clear_edge[counter] + 1));
+    counter_settle(counter);
+    $display("counters: %s, clear at edge %0d, %0d events counted after it", what,
+             clear_edge[counter], model_count[counter]);
+    if (model_count[counter] == 0)
+      fail($sformatf("%s: no event after the clear", what));
+    counter_expect(counter, model_count[counter], what);
+  endtask
+
+  // Read beats come back to back within a run of READs, so a write issued
+  // once four errored beats have followed one another mostly meets a run.
+  // An attempt that misses is still checked, and another is made.
+  task automatic clear_across_beats(input int counter, input string what);
+    for (int attempt = 0; attempt < 20; attempt++) begin
+      if (counter == COUNTER_CORRECTED)
+        inject_errors(100000, 0);
+      else
+        inject_errors(0, 100000);
+      wait (event_run[counter] >= 4);
+      reg_write(COUNTER_ADDRESS[counter], u_axi.next_random());
+      sys_wait(4);
+      inject_errors(0, 0);
+      if (clear_met_events(counter)) begin
+        check_clear_met(counter, what);
+        return;
+      end
+      counter_settle(counter);
+      counter_expect(counter, model_count[counter], {what, ", a run of beats missed"});
+    end
+    fail($sformatf("%s: no clear met a run of beats in 20 attempts", what));
+  endtask
+
+  task automatic test_counters();
+    logic [15:0] stray_count;
+    watchdog(7000.0);
+    u_phy.u_sdram.cover_required = '{default: 1'b0};
+    program_registers(1'b0, 0, TIMING_QUICK);
+    apply_and_wait();
+    start_and_arm();
+
+    // Two full half apertures and a short third of 64 lines at N = 256.
+    // Every beat of their read-out carries an error until both ECC counters
+    // stand at 16'hFFFE, and the third gives the beats for the steps after
+    // that. The second comes in at one sample every 1.5 cycles, which the
+    // write side sustains beside a read-out at the full egress rate.
+    u_phy.u_sdram.inject_single_every = 2;
+    u_phy.u_sdram.inject_double_every = 1;
+    inject_errors(65534, 65534);
+    u_ingest.sample_interval_ns = 0.0;
+    send_lines(256, 512, 1'b1);
+    u_ingest.sample_interval_ns = 1.5 * sys_period;
+    send_lines(256, 512, 1'b0);
+    send_lines(64, 512, 1'b1);
+    u_ingest.push_line(16, 1'b1);
+
+    // STRAY_BEATS while the first half aperture is written, with no READ
+    // outstanding
+    send_strays(65534);
+    counter_expect(COUNTER_STRAY, 16'hfffe, "STRAY_BEATS one below its limit");
+    send_strays(1);
+    counter_expect(COUNTER_STRAY, 16'hffff, "STRAY_BEATS at its limit");
+    send_strays(5);
+    counter_expect(COUNTER_STRAY, 16'hffff, "STRAY_BEATS held at its limit");
+    reg_write_strobed(REG_STRAY_BEATS, 32'h0, 4'h0);
+    counter_expect(COUNTER_STRAY, 16'h0, "STRAY_BEATS after a write of 0 with no strobe");
+    send_strays(7);
+    counter_expect(COUNTER_STRAY, 16'd7, "STRAY_BEATS counting after a clear");
+    reg_write(REG_STRAY_BEATS + 8'h1, 32'hffff_ffff);
+    reg_write(REG_SAMPLES_DROPPED, 32'hffff_ffff);
+    reg_write(REG_FRAMES, 32'h0);
+    counter_expect(COUNTER_STRAY, 16'd7, "STRAY_BEATS after writes to other addresses");
+
+    // Clear in a run of stray beats
+    u_phy.stray_burst = 40;
+    sys_wait(12);
+    reg_write(REG_STRAY_BEATS, u_axi.next_random());
+    sys_wait(4);
+    check_clear_met(COUNTER_STRAY, "STRAY_BEATS cleared in a run of stray beats");
+    stray_count = model_count[COUNTER_STRAY];
+
+    // Both ECC counters to the limit and past it
+    counter_expect(COUNTER_CORRECTED, 16'hfffe, "ECC_CORRECTED one below its limit");
+    counter_expect(COUNTER_UNCORRECTABLE, 16'hfffe, "ECC_UNCORRECTABLE one below its limit");
+    inject_errors(1, 1);
+    counters_expect(16'hffff, 16'hffff, stray_count, "after one error more");
+    inject_errors(3, 3);
+    counters_expect(16'hffff, 16'hffff, stray_count, "after three errors more");
+
+    // Each write clears its own counter alone
+    u_phy.u_sdram.inject_single_every = 1;
+    reg_write_strobed(REG_ECC_CORRECTED, 32'hffff_ffff, 4'h1);
+    counters_expect(16'h0, 16'hffff, stray_count, "after a write to ECC_CORRECTED");
+    inject_errors(5, 0);
+    counter_expect(COUNTER_CORRECTED, 16'd5, "ECC_CORRECTED counting after a clear");
+    foreach (COUNTER_ADDRESS[counter])
+      reg_write(COUNTER_ADDRESS[counter] + 8'h2, 32'hffff_ffff);
+    for (int address = 'h2c; address <= 'h40; address += 4)
+      reg_write(8'(address), 32'hffff_ffff);
+    reg_write(REG_STATUS, 32'hffff_ffff);
+    reg_write(8'h48, 32'hffff_ffff);
+    counters_expect(16'd5, 16'hffff, stray_count, "after writes to other addresses");
+    reg_write(REG_ECC_UNCORRECTABLE, u_axi.next_random());
+    counters_expect(16'd5, 16'h0, stray_count, "after a write to ECC_UNCORRECTABLE");
+    inject_errors(0, 6);
+    counter_expect(COUNTER_UNCORRECTABLE, 16'd6, "ECC_UNCORRECTABLE counting after a clear");
+    reg_write_strobed(REG_STRAY_BEATS, u_axi.next_random(), 4'h8);
+    counters_expect(16'd5, 16'd6, 16'h0, "after a write to STRAY_BEATS");
+
+    // Clears in runs of errored beats
+    clear_across_beats(COUNTER_CORRECTED, "ECC_CORRECTED cleared in a run of beats");
+    clear_across_beats(COUNTER_UNCORRECTABLE, "ECC_UNCORRECTABLE cleared in a run of beats");
+
+    // Writes leave the ingest counters alone
+    u_ingest.wait_idle();
+    reg_write(REG_FRAMES, 32'h0);
+    reg_write(REG_APERTURES_IN, 32'h0);
+    reg_expect(REG_FRAMES, 32'd3, "FRAMES after a write");
+    reg_expect(REG_APERTURES_IN, 32'd3, "APERTURES_IN after a write");
+    reg_expect(REG_SAMPLES_DROPPED, 32'h0, "SAMPLES_DROPPED");
+    reg_expect(REG_LINES_DAMAGED, 32'h0, "LINES_DAMAGED");
+  endtask
+
   // --------------------------------------------------------------------------
   // Main
   // --------------------------------------------------------------------------
@@ -1562,6 +1830,7 @@ module ctm_tb;
       "scan":         test_scan();
       "stray":        test_stray();
       "dropped":      test_dropped();
+      "counters":     test_counters();
       "external":     wait (external_done);
       default:        fail($sformatf("unknown test %s", test_name));
     endcase
diff --git a/tests/run_bench.sh b/tests/run_bench.sh
index aa72d24..f45831a 100755
--- a/tests/run_bench.sh
+++ b/tests/run_bench.sh
@@ -21,7 +21,7 @@ for word in "$@"; do
   esac
 done
 if [ ${#runs[@]} -eq 0 ]; then
-  runs=(workload registers reset_sys reset_cfg reset_ing ecc overflow frames scan stray dropped)
+  runs=(workload registers reset_sys reset_cfg reset_ing ecc overflow frames scan stray dropped counters)
 fi
 
 mkdir -p "$build/logs"
