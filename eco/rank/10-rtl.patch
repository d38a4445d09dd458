diff -ruN a/rtl/csi_argmax.sv b/rtl/csi_argmax.sv
--- a/rtl/csi_argmax.sv
+++ b/rtl/csi_argmax.sv
@@ -6,6 +6,7 @@
     // a macro's sums of the report are final
     input  logic [1:0]  ready,
     input  logic        parity,
+    input  logic [3:0]  rank_allow,
 
     // score macros
     output logic        read_request,
@@ -23,8 +24,10 @@
     output logic        busy
 );
 
-  // A lower key wins a tie: group first, then beam.
+  // A lower key wins a tie: group first, then beam. A candidate of an allowed rank beats
+  // every other whatever its value.
   typedef struct packed {
+    logic        allowed;
     logic [31:0] value;
     logic [2:0]  group;
     logic [2:0]  beam;
@@ -33,19 +36,32 @@
   // The challenger wins when it is greater, or equal with the lower key: one carry chain.
   function automatic logic wins(candidate_t challenger, candidate_t holder);
     logic tie_wins;
+    logic greater;
     tie_wins = {challenger.group, challenger.beam} < {holder.group, holder.beam};
-    return 1'(({1'b0, challenger.value} + {1'b0, ~holder.value} + {32'd0, tie_wins}) >> 32);
+    greater = 1'(({1'b0, challenger.value} + {1'b0, ~holder.value} + {32'd0, tie_wins}) >> 32);
+    return (challenger.allowed == holder.allowed) ? greater : challenger.allowed;
+  endfunction
+
+  // Group 0 has rank 1, groups 1 and 2 rank 2, group 3 rank 3 and group 4 rank 4
+  function automatic logic group_allowed(logic [2:0] group, logic [3:0] allow);
+    case (group)
+      3'd0:       return allow[0];
+      3'd1, 3'd2: return allow[1];
+      3'd3:       return allow[2];
+      default:    return allow[3];
+    endcase
   endfunction
 
   // Sum n = (beam & 3) * 5 + group sits in word n / 2, half n & 1.
   function automatic candidate_t sum_candidate(logic [63:0] data, logic [3:0] index, logic high,
-                                               logic macro);
+                                               logic macro, logic [3:0] allow);
     candidate_t candidate;
     logic [4:0] n;
     n = {index, high};
     candidate.value = high ? data[63:32] : data[31:0];
     candidate.group = 3'(n % 5'd5);
     candidate.beam = {macro, 2'(n / 5'd5)};
+    candidate.allowed = group_allowed(candidate.group, allow);
     return candidate;
   endfunction
 
@@ -102,6 +118,8 @@
   end
 
   // COMPARE
+  // A mask of zero allows every rank
+  logic [3:0]  allow;
   logic [63:0] data;
   candidate_t  low;
   candidate_t  high;
@@ -111,9 +129,10 @@
   logic [1:0]  stage_valid;
   logic [4:0]  count;
 
+  assign allow = (rank_allow == 4'd0) ? 4'hF : rank_allow;
   assign data = macro_pipe[3] ? score1_read_data : score0_read_data;
-  assign low = sum_candidate(data, word_pipe[3], 1'b0, macro_pipe[3]);
-  assign high = sum_candidate(data, word_pipe[3], 1'b1, macro_pipe[3]);
+  assign low = sum_candidate(data, word_pipe[3], 1'b0, macro_pipe[3], allow);
+  assign high = sum_candidate(data, word_pipe[3], 1'b1, macro_pipe[3], allow);
 
   always_ff @(posedge clk) begin
     if (grant_pipe[3]) begin
diff -ruN a/rtl/csi_ingress.sv b/rtl/csi_ingress.sv
--- a/rtl/csi_ingress.sv
+++ b/rtl/csi_ingress.sv
@@ -18,12 +18,12 @@
   // Pending configuration
   input  logic        config_valid,
   input  logic        config_enable,
-  input  logic [65:0] config_record,
+  input  logic [69:0] config_record,
 
   // Channel buffers to the QR
   output logic [1:0]  buffer_full,
-  output logic [65:0] buffer_config0,
-  output logic [65:0] buffer_config1,
+  output logic [69:0] buffer_config0,
+  output logic [69:0] buffer_config1,
   input  logic [1:0]  buffer_release,
 
   // Channel buffer writes, zero while idle
@@ -271,11 +271,11 @@
     write_data <= head_data;
 
     if (write_next & start_good & ~fill_select) begin
-      buffer_config0 <= {view_carrier, config_record[63:0]};
+      buffer_config0 <= {config_record[69:66], view_carrier, config_record[63:0]};
     end
 
     if (write_next & start_good & fill_select) begin
-      buffer_config1 <= {view_carrier, config_record[63:0]};
+      buffer_config1 <= {config_record[69:66], view_carrier, config_record[63:0]};
     end
   end
 
diff -ruN a/rtl/csi_qr.sv b/rtl/csi_qr.sv
--- a/rtl/csi_qr.sv
+++ b/rtl/csi_qr.sv
@@ -4,8 +4,8 @@
   input  logic        rst,
   input  logic        test_mode,
   input  logic [1:0]  buffer_full,
-  input  logic [65:0] buffer_config0,
-  input  logic [65:0] buffer_config1,
+  input  logic [69:0] buffer_config0,
+  input  logic [69:0] buffer_config1,
   output logic [1:0]  buffer_release,
   output logic        chbuf0_request,
   output logic [7:0]  chbuf0_address,
@@ -24,7 +24,7 @@
   output logic        r_done,
   output logic        r_first,
   output logic        r_last,
-  output logic [65:0] r_config,
+  output logic [69:0] r_config,
   input  logic        r_loaded
 );
 
@@ -70,7 +70,7 @@
   logic        start;
   logic        finish;
   logic        next_select;      // buffer of the next subband
-  logic [65:0] config_record;
+  logic [69:0] config_record;
   logic        first_zero;       // |x0| of the current reflection is zero
   logic        norm_zero;        // the current column is zero
 
@@ -119,7 +119,7 @@
 
   always_ff @(posedge clk) begin
     if (rst) begin
-      config_record <= 66'd0;
+      config_record <= 70'd0;
     end else if (start) begin
       config_record <= next_select ? buffer_config1 : buffer_config0;
     end
diff -ruN a/rtl/csi_r_bcast.sv b/rtl/csi_r_bcast.sv
--- a/rtl/csi_r_bcast.sv
+++ b/rtl/csi_r_bcast.sv
@@ -9,7 +9,7 @@
     input  logic             r_done,
     input  logic             r_first,
     input  logic             r_last,
-    input  logic [65:0]      r_config,
+    input  logic [69:0]      r_config,
     output logic             r_loaded,
 
     // R buffers
@@ -31,7 +31,8 @@
     output logic             band_first,
     output logic             band_last,
     output logic [4:0]       band_index,
-    output logic [1:0]       band_carrier
+    output logic [1:0]       band_carrier,
+    output logic [3:0]       band_rank_allow
 );
 
   typedef struct packed {
@@ -58,7 +59,7 @@
 
   // Report k after reset sits at parity k mod 2 in the R buffers, as the QR writes it.
   // Subbands in flight here span at most two reports, so one record per parity is enough.
-  logic [65:0] config_bank [2];
+  logic [69:0] config_bank [2];
 
   always_ff @(posedge clk) begin
     if (r_done && r_first) begin
@@ -269,6 +270,7 @@
       band_last <= 1'b0;
       band_index <= 5'd0;
       band_carrier <= 2'd0;
+      band_rank_allow <= 4'd0;
     end else begin
       lane_start <= start;
       if (start) begin
@@ -276,6 +278,7 @@
         band_last <= band_last_next;
         band_index <= band_index_next;
         band_carrier <= config_bank[band_parity_next][65:64];
+        band_rank_allow <= config_bank[band_parity_next][69:66];
       end
     end
   end
diff -ruN a/rtl/csi_regs.sv b/rtl/csi_regs.sv
--- a/rtl/csi_regs.sv
+++ b/rtl/csi_regs.sv
@@ -20,10 +20,10 @@
   input  logic        report_pulse,
   output logic        config_valid,
   output logic        config_enable,
-  output logic [65:0] config_record
+  output logic [69:0] config_record
 );
 
-  localparam logic [31:0] IDENTITY = 32'h4353_4901;
+  localparam logic [31:0] IDENTITY = 32'h4353_4902;
   localparam logic [9:0]  ADDRESS_ID = 10'h000;
   localparam logic [9:0]  ADDRESS_CTRL = 10'h001;
   localparam logic [9:0]  ADDRESS_OFFSET_R12 = 10'h002;
@@ -36,10 +36,11 @@
   // APB SIDE STATE
   logic        shadow_enable;
   logic [1:0]  shadow_carrier;
+  logic [3:0]  shadow_rank_allow;
   logic [31:0] shadow_offset_r12;
   logic [31:0] shadow_offset_r34;
   logic        transfer_enable;
-  logic [65:0] transfer_record;
+  logic [69:0] transfer_record;
   logic        request;
   logic        defaults_pending;
   logic [1:0]  settle_count;
@@ -51,6 +52,7 @@
   // CORE SIDE STATE
   logic        acknowledge;
   logic [1:0]  config_carrier;
+  logic [3:0]  config_rank_allow;
   logic [63:0] config_offsets;
   logic [15:0] error_count;
   logic [15:0] report_count;
@@ -162,10 +164,10 @@
   always_ff @(posedge apb_clk) begin
     if (start_commit) begin
       transfer_enable <= shadow_enable;
-      transfer_record <= {shadow_carrier, shadow_offset_r34, shadow_offset_r12};
+      transfer_record <= {shadow_rank_allow, shadow_carrier, shadow_offset_r34, shadow_offset_r12};
     end else if (start_defaults) begin
       transfer_enable <= 1'b0;
-      transfer_record <= 66'd0;
+      transfer_record <= 70'd0;
     end
   end
 
@@ -174,12 +176,14 @@
     if (rst_apb) begin
       shadow_enable <= 1'b0;
       shadow_carrier <= 2'd0;
+      shadow_rank_allow <= 4'hF;
       shadow_offset_r12 <= 32'd0;
       shadow_offset_r34 <= 32'd0;
     end else if (complete & apb_pwrite) begin
       if (word_address == ADDRESS_CTRL) begin
         shadow_enable <= apb_pwdata[0];
         shadow_carrier <= apb_pwdata[5:4];
+        shadow_rank_allow <= apb_pwdata[11:8];
       end
       if (word_address == ADDRESS_OFFSET_R12) begin
         shadow_offset_r12 <= apb_pwdata;
@@ -194,7 +198,7 @@
   always_comb begin
     case (word_address)
       ADDRESS_ID:         read_value = IDENTITY;
-      ADDRESS_CTRL:       read_value = {26'd0, shadow_carrier, 3'd0, shadow_enable};
+      ADDRESS_CTRL:       read_value = {20'd0, shadow_rank_allow, 2'd0, shadow_carrier, 3'd0, shadow_enable};
       ADDRESS_OFFSET_R12: read_value = shadow_offset_r12;
       ADDRESS_OFFSET_R34: read_value = shadow_offset_r34;
       ADDRESS_STATUS:     read_value = {29'd0, engine_sync[0], ~engine_sync[1], busy};
@@ -248,10 +252,12 @@
       config_valid <= 1'b0;
       config_enable <= 1'b0;
       config_carrier <= 2'd0;
+      config_rank_allow <= 4'd0;
     end else if (request_sync & ~acknowledge) begin
       config_valid <= 1'b1;
       config_enable <= transfer_enable;
       config_carrier <= transfer_record[65:64];
+      config_rank_allow <= transfer_record[69:66];
     end
   end
 
@@ -262,7 +268,7 @@
   end
 
   always_comb begin
-    config_record = {config_carrier, config_offsets};
+    config_record = {config_rank_allow, config_carrier, config_offsets};
   end
 
   // ENGINE COUNTERS
diff -ruN a/rtl/csi_wideband.sv b/rtl/csi_wideband.sv
--- a/rtl/csi_wideband.sv
+++ b/rtl/csi_wideband.sv
@@ -12,6 +12,7 @@
     input  logic                band_last,
     input  logic [4:0]          band_index,
     input  logic [1:0]          band_carrier,
+    input  logic [3:0]          band_rank_allow,
     output logic                hold,
 
     // lanes
@@ -58,6 +59,7 @@
   // A subband's context is queued at its start and retired by its last chain (beam 7),
   // so lanes may start the next subband before their last scores are out.
   typedef struct packed {
+    logic [3:0] rank_allow;
     logic [7:0] base;
     logic [7:0] report_base;
     logic       parity;
@@ -85,6 +87,7 @@
     arriving.first = band_first;
     arriving.last = band_last;
     arriving.carrier = band_carrier;
+    arriving.rank_allow = band_rank_allow;
   end
 
   assign band = band_queue[0];
@@ -394,6 +397,7 @@
   logic [1:0] final_done;
   logic       final_parity;
   logic [1:0] final_carrier;
+  logic [3:0] final_rank_allow;
   logic [7:0] final_base;
 
   for (genvar macro = 0; macro < 2; macro++) begin : g_final
@@ -415,6 +419,7 @@
     if (band.last && macro_end[0]) begin
       final_parity <= band.parity;
       final_carrier <= band.carrier;
+      final_rank_allow <= band.rank_allow;
       final_base <= band.report_base;
     end
   end
@@ -448,6 +453,7 @@
       .rst              (rst),
       .ready            (final_done),
       .parity           (final_parity),
+      .rank_allow       (final_rank_allow),
       .read_request     (argmax_request),
       .read_macro       (argmax_macro),
       .read_address     (argmax_address),
diff -ruN a/rtl/riverside_csi.sv b/rtl/riverside_csi.sv
--- a/rtl/riverside_csi.sv
+++ b/rtl/riverside_csi.sv
@@ -84,7 +84,7 @@
   // REGISTERS
   logic        config_valid;
   logic        config_enable;
-  logic [65:0] config_record;
+  logic [69:0] config_record;
   logic [1:0]  error_increment;
   logic        report_pulse;
 
@@ -111,8 +111,8 @@
 
   // INGRESS
   logic [1:0]  buffer_full;
-  logic [65:0] buffer_config0;
-  logic [65:0] buffer_config1;
+  logic [69:0] buffer_config0;
+  logic [69:0] buffer_config1;
   logic [1:0]  buffer_release;
   logic        ingress_chbuf0_request;
   logic        ingress_chbuf0_write;
@@ -172,7 +172,7 @@
   logic        r_done;
   logic        r_first;
   logic        r_last;
-  logic [65:0] r_config;
+  logic [69:0] r_config;
   logic        r_loaded;
 
   csi_qr u_qr (
@@ -220,6 +220,7 @@
   logic               band_last;
   logic [4:0]         band_index;
   logic [1:0]         band_carrier;
+  logic [3:0]         band_rank_allow;
 
   csi_r_bcast #(
     .LANES (LANES)
@@ -245,7 +246,8 @@
     .band_first      (band_first),
     .band_last       (band_last),
     .band_index      (band_index),
-    .band_carrier    (band_carrier)
+    .band_carrier    (band_carrier),
+    .band_rank_allow (band_rank_allow)
   );
 
   // LANES
@@ -299,6 +301,7 @@
     .band_last         (band_last),
     .band_index        (band_index),
     .band_carrier      (band_carrier),
+    .band_rank_allow   (band_rank_allow),
     .hold              (hold),
     .score_valid       (score_valid),
     .score_beam        (score_beam),
