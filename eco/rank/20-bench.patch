--- a/design.json
+++ b/design.json
@@ -80,7 +80,8 @@
       "+test=registers +seed=7",
       "+test=extreme +seed=8",
       "+test=fast_reports +seed=9",
-      "+test=fast_config +seed=10"
+      "+test=fast_config +seed=10",
+      "+test=masks +seed=11"
     ]
   },
   "spec": "doc/plan.rst",
--- a/model/csi_model.py
+++ b/model/csi_model.py
@@ -368,6 +368,8 @@
 # SUBBAND SCORES AND THE JOINT CHOICE
 
 GROUPS = 5  # rank 1, rank 2 i13 = 0, rank 2 i13 = 1, rank 3, rank 4
+GROUP_RANK = [1, 2, 2, 3, 4]
+ALL_RANKS = 0xF
 
 
 def subband_groups(r_entries, offsets):
@@ -395,20 +397,31 @@
     return best
 
 
-def choose(subbands):
+def allowed_groups(rank_allow):
+    """Groups whose rank bit is set; a mask of zero allows every rank."""
+    mask = rank_allow & ALL_RANKS
+    if mask == 0:
+        mask = ALL_RANKS
+    return [group for group in range(GROUPS) if mask >> (GROUP_RANK[group] - 1) & 1]
+
+
+def choose(subbands, rank_allow=ALL_RANKS):
     """Joint rank, wideband and subband PMI over a report's subband tables."""
     sums = [[0] * GROUPS for _ in range(8)]
     for table in subbands:
         for beam in range(8):
             for group in range(GROUPS):
                 sums[beam][group] = usat(sums[beam][group] + max(table[beam][group]), 32)
-    best_group, best_beam = 0, 0
-    for group in range(GROUPS):
+
+    # Skipped ranks take no part, not even as the starting candidate
+    best = None
+    for group in allowed_groups(rank_allow):
         for beam in range(8):
-            if sums[beam][group] > sums[best_beam][best_group]:
-                best_group, best_beam = group, beam
+            if best is None or sums[beam][group] > sums[best[1]][best[0]]:
+                best = (group, beam)
+    best_group, best_beam = best
     subband_pmi = [argmax(table[best_beam][best_group]) for table in subbands]
-    rank = [1, 2, 2, 3, 4][best_group]
+    rank = GROUP_RANK[best_group]
     i13 = 1 if best_group == 2 else 0
     return rank, best_beam, i13, sums[best_beam][best_group], subband_pmi, sums
 
@@ -424,10 +437,10 @@
     return [first, last]
 
 
-def report(channels, carrier, offsets):
+def report(channels, carrier, offsets, rank_allow=ALL_RANKS):
     """channels: 18 subbands of 4x4 (re, im). Returns the two report words."""
     subbands = [subband_groups(qr(h), offsets) for h in channels]
-    rank, beam, i13, wideband, pmi, _ = choose(subbands)
+    rank, beam, i13, wideband, pmi, _ = choose(subbands, rank_allow)
     return report_words(carrier, rank, beam, i13, wideband, pmi)
 
 
--- a/model/csi_stream.py
+++ b/model/csi_stream.py
@@ -4,13 +4,14 @@
 
 
 class Configuration:
-    def __init__(self, enable=0, carrier=0, offsets=(0, 0, 0, 0)):
+    def __init__(self, enable=0, carrier=0, offsets=(0, 0, 0, 0), rank_allow=csi_model.ALL_RANKS):
         self.enable = enable
         self.carrier = carrier
         self.offsets = list(offsets)
+        self.rank_allow = rank_allow
 
     def copy(self):
-        return Configuration(self.enable, self.carrier, self.offsets)
+        return Configuration(self.enable, self.carrier, self.offsets, self.rank_allow)
 
 
 class Macro:
@@ -83,9 +84,9 @@
         config = self.open["config"]
         words = self.open["words"]
         channels = [csi_model.channel_from_words(words[8 * s:8 * s + 8]) for s in range(csi_model.SUBBANDS)]
-        result = csi_model.report(channels, config.carrier, config.offsets)
+        result = csi_model.report(channels, config.carrier, config.offsets, config.rank_allow)
         self.reports.append({"words": result, "start": self.open["start"], "end": self.words_seen,
-                             "carrier": config.carrier})
+                             "carrier": config.carrier, "rank_allow": config.rank_allow})
         self.open = None
 
 
--- a/tb/riverside_csi_tb.sv
+++ b/tb/riverside_csi_tb.sv
@@ -27,6 +27,7 @@
   localparam logic [11:0] ADDRESS_CTRL = 12'h004;
   localparam logic [11:0] ADDRESS_COMMIT = 12'h010;
   localparam logic [11:0] ADDRESS_STATUS = 12'h014;
+  localparam logic [31:0] CTRL_RESET = 32'h0000_0F00;
 
   // Script operations
   localparam logic [7:0] OP_END = 8'h00;
@@ -405,11 +406,18 @@
   endtask
 
   // REPORT CHECK
+  // An expectation holds the optional flag in bit 88, the ranks that the report's RANK_ALLOW forbids
+  // in bits 83:80 (rank r in bit 79 + r) and the two report words below
   function automatic logic [79:0] expected_words(int index);
     return expect_table[index][79:0];
   endfunction
 
+  function automatic logic [3:0] forbidden_ranks(int index);
+    return expect_table[index][83:80];
+  endfunction
+
   task automatic own_report(input logic [39:0] first, input logic [39:0] last);
+    logic [3:0] forbidden;
     while (expect_index < expect_total && expected_words(expect_index) != {first, last}
            && expect_table[expect_index][88]) begin
       $display("SKIP %0d cycle %0d: report lost to a reset", expect_index, cycle);
@@ -425,6 +433,10 @@
     if (expected_words(expect_index) != {first, last})
       fail($sformatf("own report %0d: %010h %010h, expected %020h", expect_index, first, last,
                      expected_words(expect_index)));
+    forbidden = forbidden_ranks(expect_index);
+    if (forbidden[first[36:35]])
+      fail($sformatf("own report %0d has rank %0d, which its RANK_ALLOW forbids (ranks %b forbidden)",
+                     expect_index, int'(first[36:35]) + 1, forbidden));
     expect_index++;
   endtask
 
@@ -795,7 +807,7 @@
       @(posedge apb_clk);
       #1.7;
       apb_rst_n = 1'b0;
-      ctrl_shadow = 32'h0;
+      ctrl_shadow = CTRL_RESET;
       return;
     end
     @(posedge core_clk);
@@ -1001,7 +1013,7 @@
     report_on_max = 0;
     report_off_max = 0;
     own_carrier = 2'd0;
-    ctrl_shadow = 32'h0;
+    ctrl_shadow = CTRL_RESET;
     filler_turn = 0;
     filler_count = '{default: 0};
     upstream_left = 0;
--- a/tests/bench.mk
+++ b/tests/bench.mk
@@ -12,7 +12,7 @@
 BENCH_SOURCES := $(BENCH_KIT_MODELS) $(BENCH_RTL) tb/riverside_csi_tb.sv
 
 # Each run is a test name and an optional seed
-BENCH_RUNS ?= workload throttle:1 malformed:2 core_reset:3 chain_reset:4 apb_reset:5 config:6 registers:7 extreme:8 fast_reports:9 fast_config:10
+BENCH_RUNS ?= workload throttle:1 malformed:2 core_reset:3 chain_reset:4 apb_reset:5 config:6 registers:7 extreme:8 fast_reports:9 fast_config:10 masks:11
 
 .PHONY: bench bench-cases check-model bench-bad bench-coverage bench-schedule
 
--- a/tests/control/ingress_tb.sv
+++ b/tests/control/ingress_tb.sv
@@ -34,10 +34,10 @@
   logic        est_out_ready = 1'b0;
   logic        config_valid = 1'b0;
   logic        config_enable = 1'b0;
-  logic [65:0] config_record = 66'd0;
+  logic [69:0] config_record = 70'd0;
   logic [1:0]  buffer_full;
-  logic [65:0] buffer_config0;
-  logic [65:0] buffer_config1;
+  logic [69:0] buffer_config0;
+  logic [69:0] buffer_config1;
   logic [1:0]  buffer_release = 2'b00;
   logic        chbuf0_request;
   logic        chbuf0_write;
@@ -124,7 +124,7 @@
 
   // EXPECTED REPORTS
   logic [63:0] expected_words [$];
-  logic [65:0] expected_config [$];
+  logic [69:0] expected_config [$];
   int          reports_read = 0;
   int          release_delay_max = 4;
   bit          qr_hold = 1'b0;
@@ -134,7 +134,7 @@
     buffer = 0;
     forever begin
       logic [63:0] words [WORDS];
-      logic [65:0] sampled;
+      logic [69:0] sampled;
       @(negedge clk);
       if (rst_engine) begin
         buffer = 0;
@@ -182,7 +182,7 @@
   int          model_errors = 0;
   int          model_reports = 0;
   logic [63:0] model_words [$];
-  logic [65:0] model_config;
+  logic [69:0] model_config;
   logic        last_enable = 1'b0;
   logic [1:0]  last_carrier = 2'd0;
   int          dut_errors = 0;
@@ -213,7 +213,7 @@
             model_open = 1'b1;
             model_count = 1;
             model_words = {est_out_data};
-            model_config = {u_dut.view_carrier, config_record[63:0]};
+            model_config = {config_record[69:66], u_dut.view_carrier, config_record[63:0]};
           end
         end else if (model_open) begin
           if (int'(est_out_tag[4:0]) != model_count / 8) begin
@@ -393,7 +393,9 @@
     @(negedge clk);
     config_valid = 1'b1;
     config_enable = enable;
-    config_record = {carrier, $urandom, $urandom};
+    // The mask comes from bits already drawn, so the traffic's random stream stays as it was
+    config_record = {4'd0, carrier, $urandom, $urandom};
+    config_record[69:66] = config_record[3:0] ^ config_record[35:32];
   endtask
 
   task automatic restart();
--- a/tests/control/regs_tb.sv
+++ b/tests/control/regs_tb.sv
@@ -10,7 +10,8 @@
   localparam logic [11:0] STATUS = 12'h014;
   localparam logic [11:0] ERRORS = 12'h018;
   localparam logic [11:0] REPORTS = 12'h01C;
-  localparam logic [31:0] IDENTITY = 32'h4353_4901;   // lane code 0 in bits 7:4
+  localparam logic [31:0] IDENTITY = 32'h4353_4902;   // lane code 0 in bits 7:4
+  localparam logic [31:0] CTRL_RESET = 32'h0000_0F00;
 
   // The macro's lane count from +lanes, 2 by default: ID bits 7:4 read LANES / 2 - 1
   int lanes = 2;
@@ -53,7 +54,7 @@
   logic        report_pulse = 1'b0;
   logic        config_valid;
   logic        config_enable;
-  logic [65:0] config_record;
+  logic [69:0] config_record;
 
   csi_regs u_dut (
     .apb_clk         (apb_clk),
@@ -133,16 +134,24 @@
 
   // CONFIGURATIONS SEEN BY THE CORE
   // Every value the core holds must be one whole configuration that was committed
-  logic [66:0] allowed [$];
-  logic [66:0] seen [$];
-  logic [66:0] previous_seen = 67'd0;
+  logic [70:0] allowed [$];
+  logic [70:0] seen [$];
+  logic [70:0] previous_seen = 71'd0;
+
+  // A mask of zero acts as every rank, so the transfer of the reset values may carry 0 or 0xF
+  function automatic logic [70:0] acting(input logic [70:0] value);
+    if (value[69:66] == 4'd0) begin
+      value[69:66] = 4'hF;
+    end
+    return value;
+  endfunction
 
   always @(posedge core_clk) begin
     if (config_valid && {config_enable, config_record} != previous_seen) begin
       bit found;
       found = 1'b0;
       foreach (allowed[index]) begin
-        found |= allowed[index] == {config_enable, config_record};
+        found |= acting(allowed[index]) == acting({config_enable, config_record});
       end
       check(found, $sformatf("core holds a configuration never committed: %h", {config_enable, config_record}));
       seen.push_back({config_enable, config_record});
@@ -150,9 +159,9 @@
     end
   end
 
-  function automatic logic [66:0] whole(input logic [31:0] control, input logic [31:0] r12,
+  function automatic logic [70:0] whole(input logic [31:0] control, input logic [31:0] r12,
                                         input logic [31:0] r34);
-    return {control[0], control[5:4], r34, r12};
+    return {control[0], control[11:8], control[5:4], r34, r12};
   endfunction
 
   task automatic commit_config(input logic [31:0] control, input logic [31:0] r12, input logic [31:0] r34);
@@ -163,9 +172,9 @@
     write_register(COMMIT, 32'd1);
   endtask
 
-  task automatic expect_core(input logic [66:0] expected, input string name);
+  task automatic expect_core(input logic [70:0] expected, input string name);
     check(config_valid, $sformatf("%s: core holds no configuration", name));
-    check({config_enable, config_record} == expected,
+    check(acting({config_enable, config_record}) == acting(expected),
           $sformatf("%s: core holds %h, expected %h", name, {config_enable, config_record}, expected));
   endtask
 
@@ -182,12 +191,12 @@
   endtask
 
   // SCENARIOS
-  logic [66:0] last_committed;
-  logic [66:0] defaults;
+  logic [70:0] last_committed;
+  logic [70:0] defaults;
   int          start_time;
 
   initial begin
-    defaults = 67'd0;
+    defaults = whole(CTRL_RESET, 32'd0, 32'd0);
     allowed.push_back(defaults);
     repeat (3) @(negedge apb_clk);
     rst_chain = 1'b0;
@@ -197,7 +206,7 @@
 
     // Reset values and the first transfer of the defaults
     expect_read(ID, identity, "ID");
-    expect_read(CTRL, 32'd0, "CTRL");
+    expect_read(CTRL, CTRL_RESET, "CTRL");
     expect_read(OFFSET_R12, 32'd0, "OFFSET_R12");
     expect_read(OFFSET_R34, 32'd0, "OFFSET_R34");
     expect_read(ERRORS, 32'd0, "ERRORS");
@@ -209,7 +218,7 @@
 
     // Register writes and reads
     write_register(CTRL, 32'hFFFF_FFFF);
-    expect_read(CTRL, 32'h0000_0031, "CTRL masked");
+    expect_read(CTRL, 32'h0000_0F31, "CTRL masked");
     write_register(OFFSET_R12, 32'h1234_5678);
     expect_read(OFFSET_R12, 32'h1234_5678, "OFFSET_R12");
     write_register(OFFSET_R34, 32'h9ABC_DEF0);
@@ -232,13 +241,13 @@
     check(slave_error, "write of 0x104 without an error");
     access(1'b0, 12'hFFC, 32'd0);
     check(slave_error && read_data == 32'd0, "read of 0xFFC without an error");
-    expect_read(CTRL, 32'h0000_0031, "CTRL after an unmapped write");
+    expect_read(CTRL, 32'h0000_0F31, "CTRL after an unmapped write");
     write_register(COMMIT, 32'd0);
     expect_read(STATUS, 32'd0, "STATUS after a COMMIT of 0");
 
     // COMMIT: BUSY, then the core holds the new configuration
-    commit_config(32'h0000_0011, 32'h0102_0304, 32'h0506_0708);
-    last_committed = whole(32'h0000_0011, 32'h0102_0304, 32'h0506_0708);
+    commit_config(32'h0000_0111, 32'h0102_0304, 32'h0506_0708);
+    last_committed = whole(32'h0000_0111, 32'h0102_0304, 32'h0506_0708);
     access(1'b0, STATUS, 32'd0);
     check(read_data[0], "BUSY not set after COMMIT");
     start_time = int'($time);
@@ -249,21 +258,21 @@
     expect_read(STATUS, 32'h0000_0004, "STATUS enabled");
 
     // A write during a transfer leaves the values of the COMMIT write in flight
-    commit_config(32'h0000_0021, 32'h1111_1111, 32'h2222_2222);
-    write_register(CTRL, 32'h0000_0031);
+    commit_config(32'h0000_0A21, 32'h1111_1111, 32'h2222_2222);
+    write_register(CTRL, 32'h0000_0531);
     wait_idle();
-    expect_core(whole(32'h0000_0021, 32'h1111_1111, 32'h2222_2222), "write during a transfer");
+    expect_core(whole(32'h0000_0A21, 32'h1111_1111, 32'h2222_2222), "write during a transfer");
 
     // COMMIT while BUSY waits and then sends the values of its own write
     write_register(OFFSET_R12, 32'h3333_3333);
-    allowed.push_back(whole(32'h0000_0031, 32'h3333_3333, 32'h2222_2222));
+    allowed.push_back(whole(32'h0000_0531, 32'h3333_3333, 32'h2222_2222));
     write_register(COMMIT, 32'd1);
     write_register(COMMIT, 32'd1);
     check(wait_states > 0, "COMMIT while BUSY did not wait");
     access(1'b0, STATUS, 32'd0);
     check(read_data[0], "BUSY not set after the waiting COMMIT");
     wait_idle();
-    last_committed = whole(32'h0000_0031, 32'h3333_3333, 32'h2222_2222);
+    last_committed = whole(32'h0000_0531, 32'h3333_3333, 32'h2222_2222);
     expect_core(last_committed, "after two COMMITs");
 
     // Counters cross to the APB side
@@ -281,8 +290,8 @@
     expect_read(REPORTS, 32'd0, "REPORTS in engine reset");
     check(!config_valid, "configuration valid in engine reset");
     write_register(OFFSET_R34, 32'h4444_4444);
-    allowed.push_back(whole(32'h0000_0031, 32'h3333_3333, 32'h4444_4444));
-    last_committed = whole(32'h0000_0031, 32'h3333_3333, 32'h4444_4444);
+    allowed.push_back(whole(32'h0000_0531, 32'h3333_3333, 32'h4444_4444));
+    last_committed = whole(32'h0000_0531, 32'h3333_3333, 32'h4444_4444);
     write_register(COMMIT, 32'd1);
     write_register(COMMIT, 32'd1);
     check(wait_states < 20, "COMMIT waits for the engine reset");
@@ -312,7 +321,7 @@
       logic [31:0] control;
       logic [31:0] r12;
       logic [31:0] r34;
-      control = (delay % 2 == 0) ? 32'h0000_0011 : 32'h0000_0031;
+      control = {20'd0, 4'(delay), 8'h11} | ((delay % 2 == 0) ? 32'h0 : 32'h0000_0020);
       r12 = $urandom;
       r34 = $urandom;
       commit_config(control, r12, r34);
@@ -326,7 +335,7 @@
       check(!apb_pready, "pready high in APB reset");
       rst_apb = 1'b0;
       // An access in the first cycle after the reset waits and completes
-      expect_read(CTRL, 32'd0, "CTRL after APB reset");
+      expect_read(CTRL, CTRL_RESET, "CTRL after APB reset");
       wait_idle();
       repeat (10) @(negedge apb_clk);
       expect_core(defaults, $sformatf("defaults after APB reset at %0d", delay));
--- a/tests/control/top_tb.sv
+++ b/tests/control/top_tb.sv
@@ -194,7 +194,7 @@
 
     // Registers after reset; ID bits 7:4 give the lane count as LANES / 2 - 1
     apb_read(12'h000);
-    check(read_data == (32'h4353_4901 | 32'((u_dut.LANES / 2 - 1) << 4)), "ID");
+    check(read_data == (32'h4353_4902 | 32'((u_dut.LANES / 2 - 1) << 4)), "ID");
     repeat (40) @(negedge apb_clk);
     apb_read(12'h014);
     check(read_data == 32'd0, $sformatf("STATUS after reset reads %h", read_data));
--- a/tests/gen_bench_cases.py
+++ b/tests/gen_bench_cases.py
@@ -16,7 +16,7 @@
 WORDS_PER_REPORT = csi_model.SUBBANDS * csi_model.WORDS
 
 # REGISTER MAP
-ID_VALUE = 0x43534901
+ID_VALUE = 0x43534902
 ADDRESS_ID = 0x000
 ADDRESS_CTRL = 0x004
 ADDRESS_OFFSET_R12 = 0x008
@@ -26,6 +26,10 @@
 ADDRESS_ERRORS = 0x018
 ADDRESS_REPORTS = 0x01C
 
+# CTRL fields: ENABLE, CARRIER and RANK_ALLOW
+CTRL_FIELDS = 0x00000F31
+CTRL_RESET = 0x00000F00
+
 # SCRIPT OPERATIONS
 OP_END = 0x00
 OP_SEND = 0x01
@@ -65,7 +69,7 @@
 WORKLOAD_OFFSETS = [3 * STEP, 2 * STEP, STEP, 0]
 
 TESTS = ["workload", "throttle", "malformed", "core_reset", "chain_reset", "apb_reset",
-         "config", "registers", "extreme", "fast_reports", "fast_config"]
+         "config", "registers", "extreme", "fast_reports", "fast_config", "masks"]
 
 # Default of the top module; lane k scores beams k, k + LANES, ...
 LANES = 2
@@ -250,13 +254,13 @@
         self.reset()
 
     def reset(self):
-        self.ctrl = 0
+        self.ctrl = CTRL_RESET
         self.offset_r12 = 0
         self.offset_r34 = 0
 
     def configuration(self):
         offsets = [self.offset_r12 & 0xFFFF, self.offset_r12 >> 16, self.offset_r34 & 0xFFFF, self.offset_r34 >> 16]
-        return csi_stream.Configuration(self.ctrl & 1, (self.ctrl >> 4) & 3, offsets)
+        return csi_stream.Configuration(self.ctrl & 1, (self.ctrl >> 4) & 3, offsets, (self.ctrl >> 8) & 0xF)
 
 
 class Script:
@@ -317,7 +321,7 @@
             return
         word = address & 0xFFC
         if word == ADDRESS_CTRL:
-            self.registers.ctrl = value & 0x31
+            self.registers.ctrl = value & CTRL_FIELDS
         elif word == ADDRESS_OFFSET_R12:
             self.registers.offset_r12 = value
         elif word == ADDRESS_OFFSET_R34:
@@ -345,8 +349,8 @@
         self.transfer(self.registers.configuration())
         self.feed(entry, 0, count, carrier, 0, 0, 1)
 
-    def configure(self, enable, carrier, offsets):
-        self.write(ADDRESS_CTRL, enable | (carrier << 4))
+    def configure(self, enable, carrier, offsets, rank_allow=csi_model.ALL_RANKS):
+        self.write(ADDRESS_CTRL, enable | (carrier << 4) | (rank_allow << 8))
         self.write(ADDRESS_OFFSET_R12, offsets[0] | (offsets[1] << 16))
         self.write(ADDRESS_OFFSET_R34, offsets[2] | (offsets[3] << 16))
         self.commit()
@@ -449,12 +453,19 @@
     # OUTPUT
 
     def expectations(self):
-        return [(1 if index in self.optional else 0, report["words"])
+        """Per report: optional flag, the ranks that its mask forbids, and the two words."""
+        return [(1 if index in self.optional else 0, forbidden_ranks(report["rank_allow"]), report["words"])
                 for index, report in enumerate(self.macro.reports)]
 
 
 # RUNS
 
+def forbidden_ranks(rank_allow):
+    """Bit r - 1 set when rank r may not be reported; a mask of zero forbids none."""
+    allowed = rank_allow & csi_model.ALL_RANKS
+    return 0 if allowed == 0 else csi_model.ALL_RANKS & ~allowed
+
+
 def run_workload(script):
     script.traffic(filler=1, upstream=2)
     script.configure(1, 2, WORKLOAD_OFFSETS)
@@ -846,6 +857,97 @@
     script.read_counters()
 
 
+def report_choice(pool, entry, offsets, rank_allow):
+    """Rank, i13 and beam that the model reports for a pool entry."""
+    channels = [csi_model.channel_from_words(pool[entry][8 * s:8 * s + 8]) for s in range(csi_model.SUBBANDS)]
+    subbands = [csi_model.subband_groups(csi_model.qr(h), offsets) for h in channels]
+    rank, beam, i13, _, _, _ = csi_model.choose(subbands, rank_allow)
+    return rank, i13, beam
+
+
+def run_masks(script):
+    script.traffic(filler=2, density=100, upstream=8)
+    own = 1
+
+    def restrict(rank_allow):
+        # Stray bits beside the fields read back as 0 and change nothing
+        script.write(ADDRESS_CTRL, 0xFFFFF0CE | (rank_allow << 8) | (own << 4) | 1)
+        script.read(ADDRESS_CTRL)
+        script.commit()
+        script.wait_idle()
+
+    def differs(entry, offsets, first_mask, second_mask):
+        """The two masks give different reports, so the bench sees which one a report used."""
+        first = report_choice(script.pool, entry, offsets, first_mask)
+        second = report_choice(script.pool, entry, offsets, second_mask)
+        assert first != second, (entry, first_mask, second_mask)
+
+    def send(entry, offsets, rank_allow):
+        differs(entry, offsets, rank_allow, csi_model.ALL_RANKS)
+        script.send(entry, carrier=own)
+
+    def split(entry, words, rank_allow, next_allow):
+        differs(entry, WORKLOAD_OFFSETS, rank_allow, next_allow)
+        script.send(entry, 0, words, carrier=own)
+        restrict(next_allow)
+        script.send(entry, words, carrier=own)
+
+    # each single rank against a winner of another rank, then a zero mask, all ranks and pairs of ranks
+    script.configure(1, own, WORKLOAD_OFFSETS)
+    for entry, rank_allow in [(4, 0x1), (3, 0x2), (0, 0x4), (2, 0x8)]:
+        restrict(rank_allow)
+        send(entry, WORKLOAD_OFFSETS, rank_allow)
+    for entry, rank_allow in [(1, 0x0), (POOL_RANDOM[0], 0xF)]:
+        restrict(rank_allow)
+        script.send(entry, carrier=own)
+    for entry, rank_allow in [(1, 0x5), (POOL_RANDOM[3], 0xA), (4, 0x6)]:
+        restrict(rank_allow)
+        send(entry, WORKLOAD_OFFSETS, rank_allow)
+
+    # rank 2 with i13 = 0, where rank 4 wins unrestricted
+    script.configure(1, own, [0, 0, 0, 0], 0x2)
+    send(1, [0, 0, 0, 0], 0x2)
+
+    # every score saturated, so every sum ties: the first allowed group and beam 0 win
+    saturated = [0xFFFF] * 4
+    script.configure(1, own, saturated, 0x4)
+    send(POOL_EXTREME[1], saturated, 0x4)
+
+    # port 3 silent with no rank 4 offset, so every rank 4 sum is 0 and the other ranks' are not
+    silent = [0x100, 0x100, 0x100, 0]
+    script.configure(1, own, silent, 0x8)
+    send(POOL_SILENT_PORT, silent, 0x8)
+
+    # a new mask after a report's first word, before its last word and in its middle applies from the
+    # next report; the report before each is still being scored
+    script.configure(1, own, WORKLOAD_OFFSETS, 0x8)
+    send(0, WORKLOAD_OFFSETS, 0x8)
+    split(3, 1, 0x8, 0x1)
+    send(POOL_RANDOM[4], WORKLOAD_OFFSETS, 0x1)
+    split(2, 143, 0x1, 0x4)
+    send(1, WORKLOAD_OFFSETS, 0x4)
+    split(4, 70, 0x4, 0x2)
+    send(POOL_RANDOM[6], WORKLOAD_OFFSETS, 0x2)
+    script.drain()
+    script.read_counters()
+
+    # an engine reset keeps the mask: the engine gets the last transfer again
+    script.reset_assert(RESET_CORE)
+    script.wait(40)
+    script.reset_release(RESET_CORE, ADDRESS_CTRL)
+    script.wait_engine()
+    send(POOL_RANDOM[2], WORKLOAD_OFFSETS, 0x2)
+    script.drain()
+
+    # reports leave slowly, so each new mask lands while reports of the masks before it wait in the engine
+    script.traffic(filler=2, density=100, upstream=8, report_on=6, report_off=300)
+    for entry, rank_allow in [(POOL_RANDOM[1], 0x8), (POOL_RANDOM[6], 0x1), (POOL_RANDOM[5], 0x4), (5, 0x2)]:
+        restrict(rank_allow)
+        send(entry, WORKLOAD_OFFSETS, rank_allow)
+    script.drain()
+    script.read_counters()
+
+
 RUNS = {
     "workload": run_workload,
     "throttle": run_throttle,
@@ -858,6 +960,7 @@
     "extreme": run_extreme,
     "fast_reports": run_fast_reports,
     "fast_config": run_fast_config,
+    "masks": run_masks,
 }
 
 
@@ -890,8 +993,9 @@
         write_lines(os.path.join(directory, name + "_script.hex"),
                     ["%02x%02x%04x%016x" % op for op in script.ops])
         write_lines(os.path.join(directory, name + "_expect.hex"),
-                    ["%02x00%010x%010x" % (flag, words[0], words[1]) for flag, words in script.expectations()])
-        ranks = sorted({((words[0] >> 35) & 3) + 1 for _, words in script.expectations()})
+                    ["%02x%02x%010x%010x" % (flag, forbidden, words[0], words[1])
+                     for flag, forbidden, words in script.expectations()])
+        ranks = sorted({((words[0] >> 35) & 3) + 1 for _, _, words in script.expectations()})
         print("%-12s %4d ops %3d reports %3d reads ranks %s" % (name, len(script.ops), len(script.macro.reports),
                                                                 len(script.reads), ranks))
 
