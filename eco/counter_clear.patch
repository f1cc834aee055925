Release 2.1 change: error counters cleared by a write, register map revision 2.

Reason: software needs to clear the per-channel ECC error counters, which
release 2.0 can only reset with the whole block, and to tell the releases
apart. The change and its plan are in the specification, release 2.1, and
its review in the design review, release 2.1 counter clear.

Change: a write of any value to a channel's ECC_CORR or ECC_UNCORR clears
that counter, keeping an error counted in the same cycle; CONFIG[15:8]
reads 2. The reference model does the same, the testbench gets the
counter_clear run, and the register file's counter bench gets the clear.

For patch -p1 on a copy of the release sources.

diff -ruN a/model/gcr_model.sv b/model/gcr_model.sv
--- a/model/gcr_model.sv
+++ b/model/gcr_model.sv
@@ -57,10 +57,11 @@
   localparam int REG_ECC_INJ_MASK_HI = 'h05;
   localparam int REG_ECC_INJ_CTRL    = 'h06;
 
-  localparam int CH_BASE_0  = 'h20;
-  localparam int CH_BASE_1  = 'h40;
-  localparam int COEF_BASE  = 'h80;
-  localparam int ID_VALUE   = 'h6C67;
+  localparam int CH_BASE_0    = 'h20;
+  localparam int CH_BASE_1    = 'h40;
+  localparam int COEF_BASE    = 'h80;
+  localparam int ID_VALUE     = 'h6C67;
+  localparam int MAP_REVISION = 2;
 
   // outcome of a decoded SRAM word
   localparam int ECC_CLEAN         = 0;
@@ -1213,6 +1214,8 @@
       endcase
     endfunction
 
+    // A clear that shares its core cycle with a count is given before the
+    // step of that count, which leaves the counter at 1.
     function void write(input int offset, input int data);
       case (offset)
         REG_CTRL:           ctrl           = data & 7;
@@ -1237,6 +1240,8 @@
           end
         end
         REG_EST_RD_ADDR:    est_rd_addr    = data & 'hFF;
+        REG_ECC_CORR:       ecc_corr       = 0;
+        REG_ECC_UNCORR:     ecc_uncorr     = 0;
         default: ;
       endcase
     endfunction
@@ -1336,7 +1341,7 @@
         return channel[0].read(address - CH_BASE_0);
       case (address)
         REG_ID:              return ID_VALUE;
-        REG_CONFIG:          return 'h0100 + TAPS;
+        REG_CONFIG:          return (MAP_REVISION << 8) + TAPS;
         REG_SCRATCH:         return scratch;
         REG_ECC_INJ_MASK_LO: return int'(injection.mask[15:0]);
         REG_ECC_INJ_MASK_HI: return int'(injection.mask[29:16]);
diff -ruN a/rtl/gcr_reg_file.sv b/rtl/gcr_reg_file.sv
--- a/rtl/gcr_reg_file.sv
+++ b/rtl/gcr_reg_file.sv
@@ -174,7 +174,7 @@
 
   // fixed values
   localparam logic [15:0] ID_VALUE     = 16'h6C67;
-  localparam logic [15:0] CONFIG_VALUE = 16'h0100 + 16'(TAPS);
+  localparam logic [15:0] CONFIG_VALUE = 16'h0200 + 16'(TAPS);
 
   // reset values
   localparam logic [2:0]  CTRL_RESET           = 3'b111;
@@ -449,9 +449,13 @@
 
     logic channel_write;
     logic coef_write;
+    logic ecc_corr_clear;
+    logic ecc_uncorr_clear;
 
-    assign channel_write = write_strobe & channel_space[c];
-    assign coef_write    = write_strobe & coef_space & (coef_channel == 1'(c)) & coef_valid;
+    assign channel_write    = write_strobe & channel_space[c];
+    assign coef_write       = write_strobe & coef_space & (coef_channel == 1'(c)) & coef_valid;
+    assign ecc_corr_clear   = channel_write & (offset == OFS_ECC_CORR);
+    assign ecc_uncorr_clear = channel_write & (offset == OFS_ECC_UNCORR);
 
     // configuration and staging
     always_ff @(posedge clk_g or negedge rst_n) begin
@@ -565,6 +569,13 @@
         if (ecc_uncorr_inc[c] && (ecc_uncorr_count[c] != 16'hFFFF)) begin
           ecc_uncorr_count[c] <= ecc_uncorr_count[c] + 16'd1;
         end
+        // A write clears the counter and keeps an error counted in its cycle.
+        if (ecc_corr_clear) begin
+          ecc_corr_count[c] <= {15'd0, ecc_corr_inc[c]};
+        end
+        if (ecc_uncorr_clear) begin
+          ecc_uncorr_count[c] <= {15'd0, ecc_uncorr_inc[c]};
+        end
         if (est_done_inc[c] && (est_done_count[c] != 16'hFFFF)) begin
           est_done_count[c] <= est_done_count[c] + 16'd1;
         end
diff -ruN a/tb/lufira_gcr_tb.sv b/tb/lufira_gcr_tb.sv
--- a/tb/lufira_gcr_tb.sv
+++ b/tb/lufira_gcr_tb.sv
@@ -432,6 +432,7 @@
   int cmd_address;
   int cmd_data;
   bit cmd_synchronize;
+  bit cmd_update_model;
   int cmd_rdata;
   bit cmd_completed;
 
@@ -449,12 +450,14 @@
                                input  int  data,
                                output int  rdata,
                                output bit  completed,
-                               input  bit  synchronize = 1);
-    cmd_write       = write;
-    cmd_address     = address;
-    cmd_data        = data;
-    cmd_synchronize = synchronize;
-    cmd_pending     = 1;
+                               input  bit  synchronize = 1,
+                               input  bit  update_model = 1);
+    cmd_write        = write;
+    cmd_address      = address;
+    cmd_data         = data;
+    cmd_synchronize  = synchronize;
+    cmd_update_model = update_model;
+    cmd_pending      = 1;
     wait (!cmd_pending);
     rdata     = cmd_rdata;
     completed = cmd_completed;
@@ -467,10 +470,12 @@
     bit  write;
     int  address;
     int  data;
+    bit  update_model;
 
     write         = cmd_write;
     address       = cmd_address;
     data          = cmd_data;
+    update_model  = cmd_update_model;
     cmd_completed = 0;
     cmd_rdata     = 0;
     stopped       = 0;
@@ -510,7 +515,7 @@
         fail($sformatf("%0d acknowledges for one request to address %02h", ack_rises - rises_before, address));
       if (write && reg_rdata !== 16'h0000)
         fail($sformatf("reg_rdata is %h on a write acknowledge", reg_rdata));
-      if (write)
+      if (write && update_model)
         model.write(address, data);
       cmd_completed = 1;
 
@@ -2196,6 +2201,358 @@
   endtask
 
   // ==========================================================================
+  // Run: error counter clears
+  // ==========================================================================
+
+  // Errors are planted in eight words of each accumulate line, 32 lags apart,
+  // and counted when the next line of the pass reads them. A slot of a
+  // counting line either lets its count happen, reads its counter, or clears
+  // a counter, the last two timed against the counting sample.
+  localparam int SLOTS        = 8;
+  localparam int SLOT_FIRST   = 16;
+  localparam int SLOT_SPACING = 32;
+  localparam int MASK_CORR    = 1 << 3;
+  localparam int MASK_UNCORR  = (1 << 2) | (1 << 9);
+
+  localparam int SLOT_NONE    = 0;
+  localparam int SLOT_COUNT   = 1;
+  localparam int SLOT_READ    = 2;
+  localparam int SLOT_CLEAR   = 3;
+
+  localparam int KIND_CORR    = 0;
+  localparam int KIND_UNCORR  = 1;
+
+  // The estimator runs two samples behind the model's step, so the count of
+  // the word at sample S pulses when sample S + 2 is taken. Each slot lets
+  // S to S + 2 go in consecutive cycles.
+  localparam int SLOT_RELEASE = 3;
+
+  typedef struct {
+    int action;
+    int channel;
+    int kind;
+    int delay;
+    int target;
+    int target_kind;
+  } clear_slot_t;
+
+  realtime core_rise_time;
+  int      aligned_delay;
+  int      sweep_result [12];
+  string   sweep_text;
+
+  always @(posedge core_clk)
+    core_rise_time = $realtime;
+
+  function automatic int counter_address(input int channel, input int kind);
+    return channel_base(channel) + ((kind == KIND_CORR) ? REG_ECC_CORR : REG_ECC_UNCORR);
+  endfunction
+
+  function automatic int counter_value(input int channel, input int kind);
+    return (kind == KIND_CORR) ? model.channel[channel].ecc_corr : model.channel[channel].ecc_uncorr;
+  endfunction
+
+  function automatic string counter_name(input int channel, input int kind);
+    return $sformatf("channel %0d %s", channel, (kind == KIND_CORR) ? "ECC_CORR" : "ECC_UNCORR");
+  endfunction
+
+  // Counting lines 0 to 5 are lines 1 and 2 of passes 0, 1 and 2. A READ
+  // delay is absolute, a CLEAR delay is relative to the aligned one.
+  function automatic clear_slot_t clear_plan(input int line, input int slot);
+    clear_slot_t plan;
+    plan = '{SLOT_NONE, 0, KIND_CORR, 0, 0, KIND_CORR};
+    case (line)
+      // delay sweep on channel 0 ECC_CORR
+      0: plan = '{SLOT_READ, 0, KIND_CORR, slot, 0, KIND_CORR};
+      1: begin
+        case (slot)
+          0, 1, 2, 3: plan = '{SLOT_READ, 0, KIND_CORR, slot + 8, 0, KIND_CORR};
+          4, 7:       plan = '{SLOT_COUNT, 0, KIND_UNCORR, 0, 0, KIND_CORR};
+          5:          plan = '{SLOT_COUNT, 1, KIND_CORR, 0, 0, KIND_CORR};
+          6:          plan = '{SLOT_COUNT, 1, KIND_UNCORR, 0, 0, KIND_CORR};
+          default: ;
+        endcase
+      end
+
+      // counts for the clears in mid-count
+      2: begin
+        case (slot)
+          0, 2: plan = '{SLOT_COUNT, 1, KIND_CORR, 0, 0, KIND_CORR};
+          1, 3: plan = '{SLOT_COUNT, 1, KIND_UNCORR, 0, 0, KIND_CORR};
+          4:    plan = '{SLOT_COUNT, 0, KIND_UNCORR, 0, 0, KIND_CORR};
+          default: ;
+        endcase
+      end
+      3: begin
+        if (slot == 0)
+          plan = '{SLOT_COUNT, 1, KIND_CORR, 0, 0, KIND_CORR};
+      end
+
+      // two counts on each counter after the clears
+      4: plan = '{SLOT_COUNT, slot / 4, slot / 2 % 2, 0, 0, KIND_CORR};
+
+      // clears in the cycle of a count, of the same and of the other channel
+      5: begin
+        case (slot)
+          0: plan = '{SLOT_CLEAR, 0, KIND_CORR,   0,  0, KIND_CORR};
+          1: plan = '{SLOT_CLEAR, 0, KIND_UNCORR, 0,  0, KIND_UNCORR};
+          2: plan = '{SLOT_CLEAR, 1, KIND_CORR,   0,  1, KIND_CORR};
+          3: plan = '{SLOT_CLEAR, 1, KIND_UNCORR, 0,  1, KIND_UNCORR};
+          4: plan = '{SLOT_CLEAR, 1, KIND_CORR,   0,  0, KIND_CORR};
+          5: plan = '{SLOT_CLEAR, 0, KIND_UNCORR, 0,  1, KIND_UNCORR};
+          6: plan = '{SLOT_CLEAR, 0, KIND_CORR,   -1, 0, KIND_CORR};
+          7: plan = '{SLOT_CLEAR, 0, KIND_CORR,   1,  0, KIND_CORR};
+          default: ;
+        endcase
+      end
+      default: ;
+    endcase
+    return plan;
+  endfunction
+
+  task automatic check_counters();
+    reg_check(REG_CONFIG);
+    for (int c = 0; c < 2; c++)
+      for (int offset = REG_ECC_CORR; offset <= REG_EST_FAILED; offset++)
+        reg_check(channel_base(c) + offset);
+  endtask
+
+  // Stops the samples before the one at lag of the schedule line, with both
+  // channels on the same line.
+  task automatic stop_at_lag(input int stage, input int line, input int lag);
+    int now;
+    wait_schedule(0, stage, line, lag - 16);
+    @(posedge core_clk);
+    now = model.channel[0].lag;
+    if (now >= lag)
+      fail($sformatf("stage %0d line %0d: lag %0d already passed", stage, line, lag));
+    stop_before = model.samples() + lag - 1 - now;
+    while (model.samples() < stop_before || idle_cycles < 8)
+      @(negedge core_clk);
+    if (model.channel[0].lag != lag - 1 || model.channel[1].lag != lag - 1)
+      fail($sformatf("stopped at lags %0d and %0d, expected %0d",
+                     model.channel[0].lag, model.channel[1].lag, lag - 1));
+  endtask
+
+  task automatic plant_error(input int channel, input int word, input int kind);
+    int mask;
+    mask = (kind == KIND_CORR) ? MASK_CORR : MASK_UNCORR;
+    reg_write_value(REG_ECC_INJ_MASK_LO, mask & 'hFFFF);
+    reg_write_value(REG_ECC_INJ_MASK_HI, (mask >> 16) & 'h3FFF);
+    reg_write_value(REG_ECC_INJ_CTRL, 'h8000 | (channel << 8) | word);
+  endtask
+
+  // Register clock edges at the same core clock phase give the request the
+  // same core cycle, so a release delay counted from such an edge puts the
+  // counting pulse at a fixed cycle of the access. The window keeps the
+  // register clock edges clear of the core clock edges.
+  task automatic wait_reg_phase();
+    int  guard;
+    real phase;
+    guard = 0;
+    forever begin
+      @(posedge reg_clk);
+      phase = ($realtime - core_rise_time) / core_period_ns;
+      if (phase >= 0.40 && phase <= 0.56)
+        break;
+      guard++;
+      if (guard > 64)
+        fail("no register clock edge in the phase window");
+    end
+  endtask
+
+  // One access with the stopped sample released delay core cycles after the
+  // phase edge. A clear goes into the model ahead of that sample when it
+  // takes effect in or before the counting cycle.
+  task automatic aligned_access(input  bit write,
+                                input  int address,
+                                input  int data,
+                                input  int delay,
+                                input  bit model_first,
+                                output int old_count,
+                                output int new_count,
+                                output int rdata);
+    int held;
+    bit completed;
+    held = stop_before;
+    wait_reg_phase();
+    fork
+      host_transfer(write, address, data, rdata, completed, 0, 0);
+      begin
+        repeat (delay)
+          @(posedge core_clk);
+        if (write && model_first)
+          model.write(address, data);
+        old_count = model.read(address);
+        stop_before = held + SLOT_RELEASE;
+        while (model.samples() < held + SLOT_RELEASE)
+          @(posedge core_clk);
+        new_count = model.read(address);
+      end
+    join
+    if (write && !model_first)
+      model.write(address, data);
+    while (idle_cycles < 8)
+      @(negedge core_clk);
+  endtask
+
+  task automatic counting_slot(input clear_slot_t plan, input int index);
+    int counted;
+    int old_count;
+    int new_count;
+    int rdata;
+    int wanted;
+    int delay;
+    bit model_first;
+
+    counted = counter_value(plan.channel, plan.kind);
+    case (plan.action)
+      SLOT_COUNT: begin
+        stop_before = stop_before + SLOT_RELEASE;
+        while (model.samples() < stop_before || idle_cycles < 8)
+          @(negedge core_clk);
+      end
+
+      SLOT_READ: begin
+        aligned_access(0, counter_address(plan.channel, plan.kind), 0, plan.delay, 0, old_count, new_count, rdata);
+        if (old_count == new_count)
+          fail($sformatf("slot %0d: no count on %s", index, counter_name(plan.channel, plan.kind)));
+        if (rdata == old_count)
+          sweep_result[plan.delay] = 1;
+        else if (rdata == new_count)
+          sweep_result[plan.delay] = 0;
+        else
+          fail($sformatf("delay %0d: %s reads %04h, expected %04h or %04h",
+                         plan.delay, counter_name(plan.channel, plan.kind), rdata, old_count, new_count));
+      end
+
+      SLOT_CLEAR: begin
+        delay       = aligned_delay + plan.delay;
+        model_first = (plan.delay >= 0);
+        aligned_access(1, counter_address(plan.target, plan.target_kind), int'(random.next() & 'hFFFF),
+                       delay, model_first, old_count, new_count, rdata);
+        wanted = (plan.target == plan.channel && plan.target_kind == plan.kind && model_first) ? 1 : 0;
+        if (counter_value(plan.target, plan.target_kind) != wanted)
+          fail($sformatf("slot %0d: model holds %0d in %s after the clear, expected %0d",
+                         index, counter_value(plan.target, plan.target_kind),
+                         counter_name(plan.target, plan.target_kind), wanted));
+        reg_expect(counter_address(plan.target, plan.target_kind), wanted,
+                   $sformatf("%s cleared %0d cycles from a count on %s", counter_name(plan.target, plan.target_kind),
+                             plan.delay, counter_name(plan.channel, plan.kind)));
+      end
+      default: ;
+    endcase
+
+    if (!(plan.action == SLOT_CLEAR && plan.target == plan.channel && plan.target_kind == plan.kind) &&
+        counter_value(plan.channel, plan.kind) != counted + 1)
+      fail($sformatf("slot %0d: %s went from %0d to %0d, expected one count", index,
+                     counter_name(plan.channel, plan.kind), counted, counter_value(plan.channel, plan.kind)));
+    check_counters();
+  endtask
+
+  // The delay of the first read that misses its count is the one whose
+  // request shares the cycle of the counting pulse.
+  task automatic find_aligned_delay();
+    aligned_delay = -1;
+    sweep_text    = "";
+    foreach (sweep_result[k]) begin
+      sweep_text = {sweep_text, (sweep_result[k] == 1) ? " old" : " new"};
+      if (sweep_result[k] < 0)
+        fail($sformatf("no read at release delay %0d", k));
+      if (aligned_delay < 0 && sweep_result[k] == 1)
+        aligned_delay = k;
+      if (aligned_delay >= 0 && sweep_result[k] == 0)
+        fail($sformatf("read at delay %0d sees a count that delay %0d missed", k, aligned_delay));
+    end
+    $display("counter reads at release delays 0 to 11:%s", sweep_text);
+    if (aligned_delay < 1)
+      fail($sformatf("no count seen by a read before the aligned delay (found %0d)", aligned_delay));
+    $display("aligned release delay: %0d core cycles", aligned_delay);
+  endtask
+
+  task automatic clear_mid_count();
+    int values [4];
+    values = '{'h0000, 'hFFFF, 'h8001, 'h0013};
+    stop_traffic();
+    check_counters();
+    for (int c = 0; c < 2; c++) begin
+      for (int kind = KIND_CORR; kind <= KIND_UNCORR; kind++) begin
+        if (counter_value(c, kind) < 2)
+          fail($sformatf("%s holds %0d before its clear in mid-count", counter_name(c, kind), counter_value(c, kind)));
+        reg_write_value(counter_address(c, kind), values[2 * c + kind]);
+        reg_expect(counter_address(c, kind), 0, $sformatf("%s after a clear in mid-count", counter_name(c, kind)));
+        check_counters();
+      end
+    end
+    resume_traffic();
+  endtask
+
+  task automatic run_counter_clear();
+    clear_slot_t here;
+    clear_slot_t next;
+    foreach (sweep_result[k])
+      sweep_result[k] = -1;
+    new_video(13, 3);
+    set_echo(0, '{70, 320}, '{38, 26});
+    set_echo(1, '{120}, '{45});
+    configure_channels(3, 12, 5, 5);
+    gap_mode = GAP_NONE;
+    traffic  = 1;
+
+    // map revision and counters before any error
+    if (model.read(REG_CONFIG) != 'h0200 + TAPS)
+      fail($sformatf("model CONFIG is %04h", model.read(REG_CONFIG)));
+    stop_traffic();
+    check_counters();
+    resume_traffic();
+
+    // lines 0 to 2 of the three passes of field 0
+    for (int schedule = 0; schedule < 9; schedule++) begin
+      int pass;
+      int line;
+      pass = schedule / 3;
+      line = schedule % 3;
+      for (int slot = 0; slot < SLOTS; slot++) begin
+        int word;
+        here = clear_plan((line > 0) ? 2 * pass + line - 1 : -1, slot);
+        next = clear_plan((line < 2) ? 2 * pass + line : -1, slot);
+        if (here.action == SLOT_NONE && next.action == SLOT_NONE)
+          continue;
+        word = SLOT_FIRST + slot * SLOT_SPACING;
+        stop_at_lag(2 * pass, line, 256 * pass + word + EST_OFFSET);
+        if (next.action != SLOT_NONE)
+          plant_error(next.channel, word, next.kind);
+        if (here.action != SLOT_NONE)
+          counting_slot(here, SLOTS * (2 * pass + line - 1) + slot);
+        stop_before = -1;
+      end
+      if (schedule == 2)
+        find_aligned_delay();
+      if (schedule == 5) begin
+        wait_schedule(0, 3, 0, 600);
+        clear_mid_count();
+      end
+    end
+
+    // writes to the other read-only counters after the failed estimate
+    wait_position(video[0].field_line(0) + video[0].broad_lines + video[0].blank_lines + 2, 0);
+    stop_traffic();
+    for (int c = 0; c < 2; c++) begin
+      if (model.channel[c].est_failed == 0)
+        fail($sformatf("channel %0d: no failed estimate to keep", c));
+      reg_write_value(channel_base(c) + REG_EST_DONE, 'hFFFF);
+      reg_write_value(channel_base(c) + REG_EST_FAILED, 'hFFFF);
+      reg_write_value(channel_base(c) + REG_STATUS, 'hFFFF);
+      reg_check(channel_base(c) + REG_STATUS);
+    end
+    check_counters();
+    check_all_registers();
+    resume_traffic();
+    drain_outputs();
+    traffic = 0;
+  endtask
+
+  // ==========================================================================
   // Run: ghost residual and settling through a known echo channel
   // ==========================================================================
 
@@ -2583,6 +2940,7 @@
       "place":     run_place();
       "sync":      run_sync();
       "concurrent": run_concurrent();
+      "counter_clear": run_counter_clear();
       "ghost":     run_ghost();
       "status":    run_status();
       default:     fail($sformatf("unknown test %s", test_name));
diff -ruN a/tests/units/reg_file_counters_tb.sv b/tests/units/reg_file_counters_tb.sv
--- a/tests/units/reg_file_counters_tb.sv
+++ b/tests/units/reg_file_counters_tb.sv
@@ -5,7 +5,10 @@
 // The block's runs see a few estimates and errors, so the upper bits of the
 // ECC_CORR, ECC_UNCORR, EST_DONE and EST_FAILED counters never set there.
 // This bench pulses all eight counters of both channels to saturation and
-// reads each one back over the bus at every count 2^k - 1 and 2^k.
+// reads each one back over the bus at every count 2^k - 1 and 2^k. A write
+// to ECC_CORR or ECC_UNCORR clears that counter, and an error pulse in the
+// cycle of the clear is kept. The clears are run at saturation, in
+// mid-count and against pulses one cycle before, in and after the write.
 
 module reg_file_counters_tb;
 
@@ -16,6 +19,8 @@
   localparam logic [4:0] OFS_ECC_UNCORR = 5'h14;
   localparam logic [4:0] OFS_EST_DONE   = 5'h15;
   localparam logic [4:0] OFS_EST_FAILED = 5'h16;
+  localparam logic [7:0] ADDR_CONFIG    = 8'h01;
+  localparam logic [15:0] CONFIG_VALUE  = 16'h0209;
 
   logic        clk = 1'b0;
   logic        rst_n = 1'b0;
@@ -28,6 +33,8 @@
   logic [3:0]  inc [2];
   int          count;
   int          errors;
+  int          expected [2][4];
+  string       step;
 
   always #3.125 clk = ~clk;
 
@@ -92,6 +99,103 @@
     end
   endtask
 
+  // ---------------------------------------------------------------- clears
+  function automatic logic [4:0] counter_offset(input int kind);
+    case (kind)
+      0:       return OFS_ECC_CORR;
+      1:       return OFS_ECC_UNCORR;
+      2:       return OFS_EST_DONE;
+      default: return OFS_EST_FAILED;
+    endcase
+  endfunction
+
+  task automatic count_pulses(input logic [3:0] pulse0, input logic [3:0] pulse1);
+    logic [3:0] pulse [2];
+    pulse[0] = pulse0;
+    pulse[1] = pulse1;
+    for (int c = 0; c < 2; c++)
+      for (int kind = 0; kind < 4; kind++)
+        if (pulse[c][kind] && expected[c][kind] < 65535)
+          expected[c][kind]++;
+  endtask
+
+  // One bus cycle, with the error pulses of that cycle. It starts at the
+  // falling edge on which the caller stands, so that calls in a row drive
+  // cycles in a row.
+  task automatic bus_cycle(input bit request, input logic [7:0] address, input logic [15:0] data,
+                           input logic [3:0] pulse0, input logic [3:0] pulse1);
+    bus_req   = request;
+    bus_write = request;
+    bus_addr  = address;
+    bus_wdata = data;
+    inc[0]    = pulse0;
+    inc[1]    = pulse1;
+    @(negedge clk);
+    bus_req   = 1'b0;
+    bus_write = 1'b0;
+    inc[0]    = '0;
+    inc[1]    = '0;
+    if (request && (bus_done !== 1'b1 || bus_rdata !== 16'h0000)) begin
+      errors++;
+      $display("counter write to %02h: done %b, data %h", address, bus_done, bus_rdata);
+    end
+  endtask
+
+  // A write to counter kind of channel, with pulses one cycle before (-1),
+  // in (0) or one cycle after (1) the cycle of the request.
+  task automatic clear_counter(input int channel, input int kind, input logic [15:0] data, input int when,
+                               input logic [3:0] pulse0, input logic [3:0] pulse1);
+    logic [7:0] address;
+    address = {3'(channel + 1), counter_offset(kind)};
+    if (when < 0) begin
+      bus_cycle(1'b0, '0, '0, pulse0, pulse1);
+      count_pulses(pulse0, pulse1);
+    end
+    if (kind < 2)
+      expected[channel][kind] = 0;
+    if (when == 0) begin
+      bus_cycle(1'b1, address, data, pulse0, pulse1);
+      count_pulses(pulse0, pulse1);
+    end else begin
+      bus_cycle(1'b1, address, data, '0, '0);
+    end
+    if (when > 0) begin
+      bus_cycle(1'b0, '0, '0, pulse0, pulse1);
+      count_pulses(pulse0, pulse1);
+    end
+  endtask
+
+  task automatic read_value(input logic [7:0] address, input int wanted);
+    @(negedge clk);
+    bus_req   = 1'b1;
+    bus_write = 1'b0;
+    bus_addr  = address;
+    @(negedge clk);
+    bus_req = 1'b0;
+    if (bus_done !== 1'b1 || bus_rdata !== 16'(wanted)) begin
+      errors++;
+      if (errors <= 8)
+        $display("counter %02h reads %h (done %b), expected %h %s", address, bus_rdata, bus_done, 16'(wanted), step);
+    end
+  endtask
+
+  task automatic read_expected();
+    for (int c = 0; c < 2; c++)
+      for (int kind = 0; kind < 4; kind++)
+        read_value({3'(c + 1), counter_offset(kind)}, expected[c][kind]);
+  endtask
+
+  task automatic reset_counters();
+    @(negedge clk);
+    rst_n = 1'b0;
+    repeat (2) @(negedge clk);
+    rst_n = 1'b1;
+    repeat (2) @(negedge clk);
+    for (int c = 0; c < 2; c++)
+      for (int kind = 0; kind < 4; kind++)
+        expected[c][kind] = 0;
+  endtask
+
   // ---------------------------------------------------------------- pulses
   initial begin
     inc[0] = '0;
@@ -101,6 +205,12 @@
     repeat (4) @(negedge clk);
     rst_n = 1'b1;
     repeat (4) @(negedge clk);
+    for (int c = 0; c < 2; c++)
+      for (int kind = 0; kind < 4; kind++)
+        expected[c][kind] = 0;
+    step = "after reset";
+    read_value(ADDR_CONFIG, CONFIG_VALUE);
+    read_expected();
     read_all(0);
     while (count < 65540) begin
       @(negedge clk);
@@ -114,8 +224,82 @@
         read_all((count > 65535) ? 65535 : count);
     end
     read_all(65535);
+    for (int c = 0; c < 2; c++)
+      for (int kind = 0; kind < 4; kind++)
+        expected[c][kind] = 65535;
+
+    // clears at saturation
+    step = "after a clear of channel 0 ECC_CORR at saturation";
+    clear_counter(0, 0, 16'h0000, 0, 4'b0000, 4'b0000);
+    read_expected();
+    step = "after a clear of channel 0 ECC_UNCORR at saturation with a pulse in its cycle";
+    clear_counter(0, 1, 16'hFFFF, 0, 4'b1111, 4'b0000);
+    read_expected();
+    step = "after a clear of channel 1 ECC_CORR at saturation with a pulse in its cycle";
+    clear_counter(1, 0, 16'h5A5A, 0, 4'b0001, 4'b0001);
+    read_expected();
+    step = "after a clear of channel 1 ECC_UNCORR at saturation with a pulse one cycle before";
+    clear_counter(1, 1, 16'h0001, -1, 4'b0010, 4'b0010);
+    read_expected();
+
+    // clears in mid-count
+    reset_counters();
+    for (int n = 0; n < 5; n++) begin
+      bus_cycle(1'b0, '0, '0, 4'b1111, 4'b1111);
+      count_pulses(4'b1111, 4'b1111);
+    end
+    step = "in mid-count";
+    read_expected();
+    for (int c = 0; c < 2; c++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        step = $sformatf("after a clear of channel %0d counter %0d in mid-count", c, kind);
+        clear_counter(c, kind, 16'(16'hA5C3 >> (4 * c + kind)), 0, 4'b0000, 4'b0000);
+        read_expected();
+      end
+    end
+
+    // writes to the other counters are ignored
+    for (int n = 0; n < 3; n++) begin
+      bus_cycle(1'b0, '0, '0, 4'b1111, 4'b1111);
+      count_pulses(4'b1111, 4'b1111);
+    end
+    for (int c = 0; c < 2; c++) begin
+      bus_cycle(1'b1, {3'(c + 1), OFS_EST_DONE}, 16'hFFFF, '0, '0);
+      @(negedge clk);
+      bus_cycle(1'b1, {3'(c + 1), OFS_EST_FAILED}, 16'h0000, '0, '0);
+      @(negedge clk);
+    end
+    bus_cycle(1'b1, ADDR_CONFIG, 16'h0000, '0, '0);
+    step = "after writes to EST_DONE, EST_FAILED and CONFIG";
+    read_value(ADDR_CONFIG, CONFIG_VALUE);
+    read_expected();
+
+    // pulses one cycle before, in and after the clear
+    for (int c = 0; c < 2; c++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        for (int when = -1; when <= 1; when++) begin
+          logic [3:0] own;
+          own = 4'b0001 << kind;
+          step = $sformatf("after a clear of channel %0d counter %0d with its pulse at %0d cycles", c, kind, when);
+          clear_counter(c, kind, 16'h1234, when, (c == 0) ? own : 4'b0000, (c == 1) ? own : 4'b0000);
+          read_expected();
+          bus_cycle(1'b0, '0, '0, 4'b0011, 4'b0011);
+          count_pulses(4'b0011, 4'b0011);
+        end
+      end
+    end
+
+    // one channel cleared while the other counts
+    for (int c = 0; c < 2; c++) begin
+      for (int kind = 0; kind < 2; kind++) begin
+        step = $sformatf("after a clear of channel %0d counter %0d while the other channel counts", c, kind);
+        clear_counter(c, kind, 16'hFFFF, 0, (c == 0) ? 4'b0000 : 4'b1111, (c == 1) ? 4'b0000 : 4'b1111);
+        read_expected();
+      end
+    end
+
     if (errors == 0) begin
-      $display("COUNTERS PASS: eight counters read back at every 2^k - 1 and 2^k up to saturation");
+      $display("COUNTERS PASS: eight counters read back at every 2^k - 1 and 2^k up to saturation, ECC counters clear");
     end else begin
       $display("COUNTERS FAIL: %0d reads differ", errors);
     end
