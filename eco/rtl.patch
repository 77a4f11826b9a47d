--- a/rtl/cpb_regs.sv
+++ b/rtl/cpb_regs.sv
@@ -25,6 +25,7 @@
 
   // status from the crossing
   input  logic                  cfg_loaded,
+  input  logic [3:0]            cfg_rejected,
   input  logic [3:0]            phase_error,
   input  logic [4*COUNT_W-1:0]  flits_in,
   input  logic [4*COUNT_W-1:0]  flits_out,
@@ -58,6 +59,8 @@
   logic [4*SEQ_W-1:0]   link_seq_init_q;
   logic [3:0]           phase_error_q;
   logic [3:0]           phase_error_clear;
+  logic [3:0]           cfg_rejected_q;
+  logic [3:0]           cfg_rejected_clear;
   logic [31:0]          read_data;
 
   // address phase
@@ -124,13 +127,25 @@
     end
   end
 
+  // rejected configuration, sticky
+  // a fetch that rejects a port in the cycle of a clear sets the bit again
+  assign cfg_rejected_clear = {4{write_q && addr_block == 4'd0 && addr_word == STATUS_WORD}} & ahb_hwdata[11:8];
+
+  always_ff @(posedge clk) begin
+    if (!rst_n) begin
+      cfg_rejected_q <= 4'd0;
+    end else begin
+      cfg_rejected_q <= cfg_rejected | (cfg_rejected_q & ~cfg_rejected_clear);
+    end
+  end
+
   // read data
   always_comb begin
     read_data = 32'd0;
     if (addr_block == 4'd0) begin
       case (addr_word)
         6'h00: read_data = ID_VALUE;
-        STATUS_WORD: read_data = {24'd0, phase_error_q, {4{cfg_loaded}}};
+        STATUS_WORD: read_data = {20'd0, cfg_rejected_q, phase_error_q, {4{cfg_loaded}}};
         PARAMS_WORD: read_data = PARAMS_VALUE;
         default: read_data = 32'd0;
       endcase
--- a/rtl/cpb_top.sv
+++ b/rtl/cpb_top.sv
@@ -124,6 +124,7 @@
   logic [19:0]           reg_credit_init;
   logic [4*SEQ_W-1:0]    reg_link_seq_init;
   logic                  reg_cfg_loaded;
+  logic [3:0]            reg_cfg_rejected;
   logic [3:0]            reg_phase_error;
   logic [4*COUNT_W-1:0]  reg_flits_in;
   logic [4*COUNT_W-1:0]  reg_flits_out;
@@ -375,6 +376,7 @@
     .reg_credit_init   (reg_credit_init),
     .reg_link_seq_init (reg_link_seq_init),
     .cfg_loaded        (reg_cfg_loaded),
+    .cfg_rejected      (reg_cfg_rejected),
     .phase_error       (reg_phase_error),
     .flits_in          (reg_flits_in),
     .flits_out         (reg_flits_out),
@@ -393,6 +395,7 @@
     .reg_credit_init   (reg_credit_init),
     .reg_link_seq_init (reg_link_seq_init),
     .reg_cfg_loaded    (reg_cfg_loaded),
+    .reg_cfg_rejected  (reg_cfg_rejected),
     .reg_phase_error   (reg_phase_error),
     .reg_flits_in      (reg_flits_in),
     .reg_flits_out     (reg_flits_out),
--- a/rtl/cpb_cfg_cdc.sv
+++ b/rtl/cpb_cfg_cdc.sv
@@ -12,6 +12,7 @@
   input  logic [19:0]           reg_credit_init,
   input  logic [4*SEQ_W-1:0]    reg_link_seq_init,
   output logic                  reg_cfg_loaded,
+  output logic [3:0]            reg_cfg_rejected,
   output logic [3:0]            reg_phase_error,
   output logic [4*COUNT_W-1:0]  reg_flits_in,
   output logic [4*COUNT_W-1:0]  reg_flits_out,
@@ -50,6 +51,14 @@
   logic             snap_req_seen;
   logic             snap_ack_q;
   logic [STS_W-1:0] snap_hold_q;
+  logic [3:0]       port_rejected;
+  logic [SLOTS-1:0] claimed;
+  logic [SLOTS-1:0] region;
+  logic [4:0]       first;
+  logic [4:0]       last;
+  logic [16*NUM_VC-1:0] taken_base;
+  logic [16*NUM_VC-1:0] taken_size;
+  logic [19:0]      taken_credit_init;
 
   // fetch request, CK_ROOT side
   // the acknowledge synchronizer keeps running through a reset of this side, so the new
@@ -110,12 +119,57 @@
     end
   end
 
+  // slot ownership check
+  // a port on which some channel owns no slot of its own, because lower channels claim its
+  // whole region, takes its reset regions and shared credits instead of the registers
+  always_comb begin
+    claimed = '0;
+    region = '0;
+    first = '0;
+    last = '0;
+    for (int port = 0; port < 4; port++) begin
+      port_rejected[port] = 1'b0;
+      claimed = '0;
+      for (int vc = 0; vc < NUM_VC; vc++) begin
+        first = {1'b0, reg_region_base[4*(NUM_VC*port+vc) +: 4]};
+        last = first + {1'b0, reg_region_size[4*(NUM_VC*port+vc) +: 4]};
+        if (reg_region_size[4*(NUM_VC*port+vc) +: 4] == 4'd0) begin
+          last = first + 5'd1;
+        end
+        for (int slot = 0; slot < SLOTS; slot++) begin
+          region[slot] = 5'(slot) >= first && 5'(slot) < last;
+        end
+        if ((region & ~claimed) == '0) begin
+          port_rejected[port] = 1'b1;
+        end
+        claimed = claimed | region;
+      end
+    end
+  end
+
+  always_comb begin
+    taken_base = reg_region_base;
+    taken_size = reg_region_size;
+    taken_credit_init = reg_credit_init;
+    for (int port = 0; port < 4; port++) begin
+      if (port_rejected[port]) begin
+        for (int vc = 0; vc < NUM_VC; vc++) begin
+          taken_base[4*(NUM_VC*port+vc) +: 4] = 4'(vc);
+          taken_size[4*(NUM_VC*port+vc) +: 4] = 4'd1;
+        end
+        taken_credit_init[5*port +: 5] = 5'(SLOTS - NUM_VC);
+      end
+    end
+  end
+
   always_ff @(posedge clk_ahb) begin
     if (fetch_req_seen && !fetch_ack_q) begin
-      cfg_hold_q <= {reg_link_seq_init, reg_credit_init, reg_region_size, reg_region_base};
+      cfg_hold_q <= {reg_link_seq_init, taken_credit_init, taken_size, taken_base};
     end
   end
 
+  assign reg_cfg_rejected = {4{fetch_req_seen && !fetch_ack_q}} & port_rejected;
+
   // counter snapshot request, HCLK side
   cpb_sync u_snap_ack_sync (
     .clk      (clk_ahb),
