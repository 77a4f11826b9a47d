--- a/tb/cpb_tb_pkg.sv
+++ b/tb/cpb_tb_pkg.sv
@@ -172,6 +172,27 @@
     return cfg;
   endfunction
 
+  // every channel must own a slot that no lower channel claims, or the fetch rejects the port
+  function automatic bit owns_every_channel(port_cfg_t cfg);
+    int region_slots [NUM_VC];
+    int shared_slots;
+    count_slots(cfg, region_slots, shared_slots);
+    for (int vc = 0; vc < NUM_VC; vc++)
+      if (region_slots[vc] == 0)
+        return 0;
+    return 1;
+  endfunction
+
+  // a rejected port runs on the reset configuration, with LINK_SEQ_INIT as written
+  function automatic port_cfg_t fetched_cfg(port_cfg_t written);
+    port_cfg_t cfg;
+    if (owns_every_channel(written))
+      return written;
+    cfg = default_cfg();
+    cfg.link_seq_init = written.link_seq_init;
+    return cfg;
+  endfunction
+
   // one edge of CK_ROOT as the bench sees it
   typedef struct packed {
     longint cycle;
@@ -465,6 +486,9 @@
     int        region_slots [NUM_VC];
     int        shared_slots;
     int        shared_init;
+    // its CFG_REJECTED bit, now and before the last fetch
+    bit        status_rejected;
+    bit        status_rejected_old;
 
     // initial credits
     bit [3:0]  init_expected [$];
@@ -622,6 +646,8 @@
       start_word_link = -1;
       start_word_hit = 0;
       cfg_open = 0;
+      status_rejected = 0;
+      status_rejected_old = 0;
       cfg_next = default_cfg();
       cfg = cfg_next;
       window_start = -1;
@@ -731,7 +757,10 @@
 
     // configuration that the port takes at the end of reset
     function void take_config(longint cycle);
-      apply_config(cfg_next);
+      apply_config(fetched_cfg(cfg_next));
+      status_rejected_old = status_rejected;
+      if (!cfg_open && !owns_every_channel(cfg_next))
+        status_rejected = 1;
       init_expected = initial_credits(cfg);
       init_phase = !cfg_open;
       init_start_cycle = cycle;
--- a/tb/cpb_tb.sv
+++ b/tb/cpb_tb.sv
@@ -5,6 +5,7 @@
   import cpb_tb_pkg::*;
 
   localparam real HCLK_NS = 5.0;
+  localparam real TCK_NS = 10.0;
   localparam bit [31:0] ID_VALUE = 32'h4350_4201;
   localparam bit [31:0] PARAMS_VALUE = 32'(NUM_VC) | (32'(SLOTS) << 8);
 
@@ -17,12 +18,14 @@
   int unsigned trace_port = 0;
   bit          four_state = 0;
   int          counter_age_cycles = 51;
+  int unsigned region_case = 0;
 
   // clocks
   logic ck_root = 1'b0;
   logic hclk = 1'b0;
-  // scan is off in every run, so the test clock stays still
+  // the test clock runs only while a case holds scan_mode high
   logic tck = 1'b0;
+  bit   tck_on = 0;
   bit   clocks_on = 0;
 
   initial begin
@@ -36,6 +39,14 @@
     forever #(HCLK_NS / 2.0) hclk = ~hclk;
   end
 
+  initial begin
+    forever begin
+      wait (tck_on);
+      #(TCK_NS / 2.0) tck = 1'b1;
+      #(TCK_NS / 2.0) tck = 1'b0;
+    end
+  end
+
   // design
   logic             rst_n = 1'b0;
   logic             hresetn = 1'b0;
@@ -324,6 +335,8 @@
         shadow_region[port][vc] = 32'h100 | 32'(vc);
       shadow_credit_init[port] = 32'(SLOTS - NUM_VC);
       shadow_link_seq_init[port] = 32'h0;
+      if (env[port] != null)
+        env[port].status_rejected = 0;
     end
   endfunction
 
@@ -350,7 +363,7 @@
         return ID_VALUE;
       if (offset == 'h04) begin
         kind = 2;
-        return 0;
+        return {20'h0, rejected_model(), 8'h0};
       end
       if (offset == 'h08)
         return PARAMS_VALUE;
@@ -378,6 +391,10 @@
       return;
     block = int'(op.addr[11:8]);
     offset = int'(op.addr[7:0]);
+    if (block == 0 && offset == 'h04)
+      for (int port = 0; port < PORTS; port++)
+        if (op.wdata[8 + port])
+          env[port].status_rejected = 0;
     if (block < 1 || block > PORTS)
       return;
     if (offset < 4 * NUM_VC && offset % 4 == 0)
@@ -468,8 +485,8 @@
         fail($sformatf("read of %03h returned unknown bits %h", ops[index].addr, ahb_data[index]));
       else if (kind == 0 && ahb_data[index] != value)
         fail($sformatf("read of %03h returned %08h, expected %08h", ops[index].addr, ahb_data[index], value));
-      else if (kind == 2 && ahb_data[index] != {24'h0, 4'h0, loaded})
-        fail($sformatf("STATUS read %08h, expected %08h", ahb_data[index], {24'h0, 4'h0, loaded}));
+      else if (kind == 2 && ahb_data[index] != (value | {28'h0, loaded}))
+        fail($sformatf("STATUS read %08h, expected %08h", ahb_data[index], value | {28'h0, loaded}));
       else if (kind == 1)
         check_counter(ops[index].addr, ahb_data[index], ahb_cycle[index]);
     end
@@ -1551,7 +1568,9 @@
   // STATUS and counter reads of a stream that runs across a reset by rst_n. the interface gives
   // their times from the fourth CK_ROOT edge after rst_n is sampled low, and a read's time is the
   // middle of its data phase
-  task automatic check_reads_across_rst(ahb_op_t ops [$], int unsigned counts_before [PORTS][5], bit need_windows = 1);
+  task automatic check_reads_across_rst(ahb_op_t ops [$], int unsigned counts_before [PORTS][5], bit need_windows = 1,
+                                        bit [PORTS-1:0] rejected_free = '0);
+    bit [PORTS-1:0] rejected_seen;
     real age;
     bit loaded;
     int port;
@@ -1560,6 +1579,7 @@
     int counter_window;
     bit [31:0] value;
     loaded = 0;
+    rejected_seen = '0;
     status_window = 0;
     counter_window = 0;
     for (int index = 0; index < ops.size(); index++) begin
@@ -1575,8 +1595,11 @@
 
       // CFG_LOADED 0 from 3 HCLK cycles on, until the fetch after rst_n sets it for good
       if (ops[index].addr == 12'h004) begin
-        if (value[31:4] != 0 || (value[3:0] != 4'h0 && value[3:0] != 4'hF))
+        if (value[31:12] != 0 || value[7:4] != 0 || (value[3:0] != 4'h0 && value[3:0] != 4'hF))
           fail($sformatf("STATUS read %08h around rst_n", value));
+        else if (!rejected_read_fits(value[11:8], ahb_time[index] < e11_ns, value[3:0] == 4'hF, rejected_free, rejected_seen))
+          fail($sformatf("STATUS read %08h around rst_n, CFG_REJECTED %04b before the fetch and %04b after it",
+                         value, rejected_model_old(), rejected_model()));
         else if (ahb_cycle[index] > r0 + 4 && age >= 3.0 * HCLK_NS) begin
           if (ahb_time[index] < e11_ns)
             status_window++;
@@ -1640,6 +1663,11 @@
     port_cfg_t cfg [PORTS];
     bit [11:0] addr;
     power_up();
+    if (region_case > 0) begin
+      release_rst();
+      wait_ready();
+      return;
+    end
 
     // reset values and empty addresses
     ops.push_back(op_read(12'h000));
@@ -1789,6 +1817,838 @@
     read_config_registers();
   endtask
 
+  // ports whose regions leave a channel without a slot of its own
+  real hclk_first_rise = -1.0;
+
+  always @(posedge hclk)
+    if (hclk_first_rise < 0.0)
+      hclk_first_rise = $realtime;
+
+  function automatic bit [PORTS-1:0] rejected_model();
+    bit [PORTS-1:0] bits;
+    for (int port = 0; port < PORTS; port++)
+      bits[port] = env[port] != null && env[port].status_rejected;
+    return bits;
+  endfunction
+
+  function automatic bit [PORTS-1:0] rejected_model_old();
+    bit [PORTS-1:0] bits;
+    for (int port = 0; port < PORTS; port++)
+      bits[port] = env[port].status_rejected_old;
+    return bits;
+  endfunction
+
+  // CFG_REJECTED in reads across a fetch shows the old bits until E11 and the new ones once CFG_LOADED
+  // reads 1 or once they have shown. ports in free are judged by their test
+  function automatic bit rejected_read_fits(bit [PORTS-1:0] bits, bit before_e11, bit loaded,
+                                            bit [PORTS-1:0] free, inout bit [PORTS-1:0] seen);
+    bit fits;
+    bit old_bit;
+    bit new_bit;
+    fits = 1;
+    for (int port = 0; port < PORTS; port++) begin
+      if (free[port])
+        continue;
+      old_bit = env[port].status_rejected_old;
+      new_bit = env[port].status_rejected;
+      if (before_e11)
+        fits &= bits[port] == old_bit;
+      else if (loaded || seen[port])
+        fits &= bits[port] == new_bit;
+      if (!before_e11 && new_bit != old_bit && bits[port] == new_bit)
+        seen[port] = 1;
+    end
+    return fits;
+  endfunction
+
+  task automatic clear_rejected();
+    ahb_op_t ops [$];
+    ops.push_back(op_write(12'h004, 32'h0000_0F00));
+    ops.push_back(op_read(12'h004));
+    ahb_run(ops);
+    ahb_check(ops, 4'hF);
+  endtask
+
+  // the bench's own reading of the ownership rule, against the case's intent
+  task automatic expect_rejected(port_cfg_t cfg [PORTS], bit [PORTS-1:0] rejected);
+    for (int port = 0; port < PORTS; port++)
+      if (owns_every_channel(cfg[port]) == rejected[port])
+        fail($sformatf("bench error: port %0d of the case is %s under the ownership rule", port,
+                       rejected[port] ? "valid" : "invalid"));
+  endtask
+
+  // written configuration, fetched across an rst_n with STATUS and counters read every HCLK cycle.
+  // a short run writes only the regions that change, takes the shortest rst_n and clears
+  // CFG_REJECTED after reading it
+  task automatic fetch_written(port_cfg_t cfg [PORTS], bit [PORTS-1:0] rejected, bit short_run);
+    ahb_op_t ops [$];
+    bit [PORTS-1:0] previous;
+    expect_rejected(cfg, rejected);
+    previous = rejected_model();
+    if (short_run) begin
+      for (int port = 0; port < PORTS; port++)
+        for (int vc = 0; vc < NUM_VC; vc++)
+          if (shadow_region[port][vc] != {20'h0, cfg[port].size[vc], 4'h0, cfg[port].base[vc]})
+            ops.push_back(op_write(12'('h100 * (port + 1) + 4 * vc), {20'h0, cfg[port].size[vc], 4'h0, cfg[port].base[vc]}));
+      ahb_run(ops);
+      expect_fetch();
+      rst_pulse(2, -1);
+    end else begin
+      program_ports(cfg);
+      expect_fetch();
+      reads_across_rst(4, 80);
+    end
+    wait_ready();
+    if (rejected_model() != (previous | rejected))
+      fail($sformatf("bench error: CFG_REJECTED model %04b after a fetch that rejects %04b", rejected_model(), rejected));
+    ops.delete();
+    ops.push_back(op_read(12'h004));
+    if (short_run)
+      ops.push_back(op_write(12'h004, 32'h0000_0F00));
+    ahb_run(ops);
+    ahb_check(ops, 4'hF);
+    if (!short_run)
+      read_config_registers();
+  endtask
+
+  // a case's fetches, four ports a round, with the ports that each round must reject and the
+  // register accesses that follow it
+  port_cfg_t      round_cfg [$];
+  bit [PORTS-1:0] round_rejected [$];
+  bit             round_clear [$];
+  ahb_op_t        round_ops [$];
+  int             round_ops_end [$];
+
+  function automatic void add_round(port_cfg_t cfg0, port_cfg_t cfg1, port_cfg_t cfg2, port_cfg_t cfg3,
+                                    bit [PORTS-1:0] rejected, bit clear = 1);
+    round_cfg.push_back(cfg0);
+    round_cfg.push_back(cfg1);
+    round_cfg.push_back(cfg2);
+    round_cfg.push_back(cfg3);
+    round_rejected.push_back(rejected);
+    round_clear.push_back(clear);
+    round_ops_end.push_back(round_ops.size());
+  endfunction
+
+  // a higher channel's region inside lower ones, for every channel above 0
+  function automatic void nested_rounds();
+    // channel 1 inside 0, 2 inside 1, 3 inside 1 and 2 across their boundary, and a valid port 3
+    add_round(make_cfg(2, 6, 3, 2, 8, 2, 10, 1, 7, 'h40), make_cfg(0, 2, 5, 4, 6, 2, 12, 3, 3, 'hC3),
+              make_cfg(0, 1, 4, 3, 7, 3, 5, 4, 9, 'h11), make_cfg(9, 3, 10, 3, 12, 2, 15, 0, 20, 'h7F), 4'b0111);
+
+    // 3 on a slot of 0 by SIZE 0, 2 inside 0 and 1 across their boundary, 1 equal to 0 past slot 15
+    add_round(make_cfg(4, 2, 6, 2, 0, 3, 14, 2, 5, 'h02), make_cfg(6, 5, 0, 1, 1, 1, 10, 0, 14, 'hFD),
+              make_cfg(3, 2, 5, 2, 4, 2, 15, 9, 1, 'h20), make_cfg(13, 9, 13, 15, 0, 1, 1, 1, 0, 'h99), 4'b1110);
+
+    // every port rejected, with 3 on the last slot of 2, 2 on the clipped end of 0, 1 on the single
+    // slot of 0, and 3 inside 0, 1 and 2 together
+    add_round(make_cfg(0, 1, 1, 1, 8, 8, 15, 1, 2, 'hE0), make_cfg(10, 15, 2, 1, 15, 4, 3, 1, 30, 'h05),
+              make_cfg(7, 0, 7, 1, 8, 1, 9, 1, 11, 'h5A), make_cfg(0, 3, 3, 2, 5, 2, 1, 5, 16, 'hFF), 4'b1111);
+  endfunction
+
+  // SIZE 0, BASE 15 and overlaps that leave each channel one slot, beside a port one slot short
+  function automatic void edge_rounds();
+    add_round(make_cfg(9, 0, 3, 0, 15, 0, 0, 0, 31, 'h31), make_cfg(15, 8, 14, 3, 13, 15, 12, 4, 11, 'hA0),
+              make_cfg(2, 4, 2, 5, 6, 2, 0, 9, 0, 'h0F), make_cfg(15, 8, 15, 0, 14, 1, 13, 1, 6, 'h44), 4'b1000);
+
+    // port 0 is port 1 with channel 3 one slot shorter, and port 2 has no shared slot
+    add_round(make_cfg(0, 4, 4, 0, 5, 0, 3, 3, 9, 'h10), make_cfg(0, 4, 4, 0, 5, 0, 3, 4, 8, 'h11),
+              make_cfg(15, 0, 0, 12, 12, 2, 13, 3, 31, 'h12), make_cfg(1, 0, 0, 0, 15, 15, 14, 15, 12, 'h13), 4'b0001);
+  endfunction
+
+  // valid programmed regions at full rate, and a rejected port beside them
+  task automatic full_rate_steps();
+    real worst;
+    traffic_all(1, round_trip);
+    measure(400, 1200);
+    worst = slowest_port();
+    $display("programmed regions: %0.2f CK_ROOT cycles per flit at the slowest port", worst);
+    if (worst > 16.0)
+      fail($sformatf("programmed regions: %0.2f CK_ROOT cycles per flit, above 16", worst));
+  endtask
+
+  // writes of 1 to CFG_REJECTED on the HCLK edge at which a fetch sets it. that edge shows in
+  // STATUS reads on every HCLK cycle across the fetch, and the next fetch puts the write on it.
+  // every attempt starts at the same phase of HCLK against CK_ROOT, because 8 HCLK cycles are 45
+  // CK_ROOT cycles to within 4 ps
+  task automatic clear_on_copy_edge(int port);
+    ahb_op_t ops [$];
+    bit [31:0] clear_bit;
+    int guess;
+    int set_at;
+    int zero_at;
+    int seen_at [$];
+    bit hit;
+    bit never;
+    bit bit_value;
+    longint phase;
+    clear_bit = 32'(1) << (8 + port);
+    guess = -1;
+    zero_at = -1;
+    hit = 0;
+    never = 0;
+    for (int attempt = 0; attempt < 6 && !hit && !never; attempt++) begin
+      clear_rejected();
+      ops.delete();
+      for (int index = 0; index < 32; index++)
+        ops.push_back(op_read(12'h004));
+      if (guess > 0)
+        ops[guess - 1] = op_write(12'h004, clear_bit);
+      expect_fetch();
+      phase = 1;
+      while (phase % 8 != 0) begin
+        @(posedge hclk);
+        phase = longint'(($realtime - hclk_first_rise) / HCLK_NS + 0.5);
+      end
+      fork
+        ahb_run(ops);
+        begin
+          repeat (4) @(posedge hclk);
+          rst_pulse(2, -1);
+        end
+      join
+      wait_ready();
+
+      // read i shows the bit after edge i of the stream, and the write lands on edge guess
+      set_at = -1;
+      for (int index = 0; index < ops.size(); index++) begin
+        if (ops[index].write)
+          continue;
+        bit_value = ahb_data[index][8 + port];
+        if (bit_value && set_at < 0)
+          set_at = index;
+        if (!bit_value && set_at >= 0 && !(guess > set_at && index >= guess))
+          fail($sformatf("port %0d CFG_REJECTED read 0 at stream edge %0d after it was set at %0d", port, index, set_at));
+      end
+      $display("CFG_REJECTED of port %0d: write of 1 on stream edge %0d, first read as 1 on edge %0d", port, guess, set_at);
+      env[port].status_rejected = ahb_data[ops.size() - 1][8 + port];
+      if (guess > 0 && set_at == guess) begin
+        hit = 1;
+      end else if (set_at >= 0) begin
+        seen_at.push_back(set_at);
+        guess = set_at;
+      end else if (guess < 0) begin
+        never = 1;
+      end else begin
+        zero_at = guess;
+        guess = guess - 1;
+      end
+    end
+    if (never)
+      fail($sformatf("port %0d CFG_REJECTED never read 1 across a fetch that rejects it", port));
+    else if (!hit && zero_at >= 0 && zero_at inside {seen_at})
+      fail($sformatf("port %0d: a write of 1 on the edge at which the fetch sets CFG_REJECTED (stream edge %0d) left it 0",
+                     port, zero_at));
+    else if (!hit)
+      fail($sformatf("port %0d: no attempt put the write of 1 on the edge that sets CFG_REJECTED", port));
+    clear_rejected();
+  endtask
+
+  // set, read, kept, cleared and set again. port 1 is rejected first, and writes of 0, of other
+  // bits, of other sizes and to other registers leave its bit set, while a write of 1 clears it. the
+  // next fetch sets it again, with port 2 as well, and port 2 alone is cleared. a fetch that accepts
+  // then leaves each bit as it was
+  function automatic void rejected_bit_rounds();
+    add_round(make_cfg(1, 2, 3, 2, 5, 2, 7, 2, 8, 'h01), make_cfg(0, 4, 4, 2, 2, 1, 6, 1, 4, 'h21),
+              default_cfg(), make_cfg(12, 0, 13, 0, 14, 0, 15, 0, 12, 'hF1), 4'b0010);
+    round_ops.push_back(op_write(12'h004, 32'h0));
+    round_ops.push_back(op_read(12'h004));
+    round_ops.push_back(op_write(12'h004, 32'hFFFF_F0FF));
+    round_ops.push_back(op_read(12'h004));
+    round_ops.push_back(op_write(12'h004, 32'hFFFF_FFFF, 3'd0));
+    round_ops.push_back(op_read(12'h004));
+    round_ops.push_back(op_write(12'h004, 32'hFFFF_FFFF, 3'd1));
+    round_ops.push_back(op_read(12'h004));
+    round_ops.push_back(op_write(12'h004, 32'h0000_0D00));
+    round_ops.push_back(op_read(12'h004));
+    round_ops.push_back(op_write(12'h000, 32'hFFFF_FFFF));
+    round_ops.push_back(op_write(12'h008, 32'hFFFF_FFFF));
+    round_ops.push_back(op_write(12'h00C, 32'hFFFF_FFFF));
+    round_ops.push_back(op_write(12'h204, 32'h0000_0202));
+    round_ops.push_back(op_write(12'h220, 32'h0000_0004));
+    round_ops.push_back(op_read(12'h004));
+    round_ops.push_back(op_read(12'h204));
+    round_ops.push_back(op_write(12'h004, 32'h0000_0200));
+    round_ops.push_back(op_read(12'h004));
+    round_ops_end[round_ops_end.size() - 1] = round_ops.size();
+
+    add_round(make_cfg(1, 2, 3, 2, 5, 2, 7, 2, 8, 'h01), make_cfg(0, 4, 4, 2, 2, 1, 6, 1, 4, 'h21),
+              make_cfg(5, 1, 5, 1, 6, 1, 7, 1, 12, 'h00), make_cfg(12, 0, 13, 0, 14, 0, 15, 0, 12, 'hF1), 4'b0110, 0);
+    round_ops.push_back(op_write(12'h004, 32'h0000_0400));
+    round_ops.push_back(op_read(12'h004));
+    round_ops_end[round_ops_end.size() - 1] = round_ops.size();
+
+    add_round(make_cfg(1, 2, 3, 2, 5, 2, 7, 2, 8, 'h01), default_cfg(), default_cfg(),
+              make_cfg(12, 0, 13, 0, 14, 0, 15, 0, 12, 'hF1), 4'b0000, 0);
+    round_ops.push_back(op_read(12'h004));
+    round_ops_end[round_ops_end.size() - 1] = round_ops.size();
+  endfunction
+
+  // hresetn clears the bit, alone and in a fetch that rejects port 0. the port runs on the reset
+  // configuration whichever values that fetch took, and the bit reads 0. then a write of 1 lands
+  // on the edge at which a fetch sets it
+  task automatic rejected_bit_steps();
+    port_cfg_t cfg [PORTS];
+    ahb_op_t none [$];
+
+    if (rejected_model() != 4'b0010)
+      fail($sformatf("bench error: CFG_REJECTED model %04b after an accepting fetch", rejected_model()));
+
+    for (int step = 0; step < 3; step++) begin
+      for (int port = 0; port < PORTS; port++)
+        cfg[port] = default_cfg();
+      if (step == 1)
+        cfg[0] = make_cfg(0, 4, 1, 1, 4, 1, 5, 1, 9, 'h00);
+      if (step == 2)
+        cfg[3] = make_cfg(2, 3, 2, 1, 6, 1, 7, 1, 12, 'h0C);
+      if (step > 0)
+        program_ports(cfg);
+      if (step == 2) begin
+        clear_on_copy_edge(3);
+      end else begin
+        if (step == 1) begin
+          for (int port = 0; port < PORTS; port++)
+            env[port].cfg_next = default_cfg();
+          rst_pulse(2, -1);
+          wait (edge_count >= e0 + 13);
+        end
+        hreset_pulse(3, none);
+        wait_ready();
+        wait_cycles(400);
+        read_status(4'hF);
+      end
+    end
+  endtask
+
+  // writes across the fetch after rst_n on one port, alternately a channel 3 region inside channel
+  // 0 and a valid one of another size, with STATUS read in between. the port must take either the
+  // values of one prefix of the writes or, when that prefix leaves channel 3 without a slot, the
+  // reset configuration, and CFG_REJECTED must say which
+  task automatic ownership_race(int port, int lead, inout int taken_invalid, inout int taken_valid);
+    ahb_op_t ops [$];
+    port_cfg_t candidate;
+    port_cfg_t candidates [$];
+    int write_index [$];
+    int unsigned counts_before [PORTS][5];
+    credit_list_t seen;
+    bit [11:0] block;
+    int last;
+    int taken;
+    int must;
+    int may;
+    int first_loaded;
+    bit rejected_read;
+    block = 12'('h100 * (port + 1));
+    last = NUM_VC - 1;
+
+    // known start with channel 0 on slots 0 and 1 and one slot for each other channel
+    ops.push_back(op_write(block, 32'h0000_0200));
+    for (int vc = 1; vc < NUM_VC; vc++)
+      ops.push_back(op_write(block + 12'(4 * vc), 32'h100 | 32'(vc + 1)));
+    ops.push_back(op_write(block + 12'h20, 32'd9));
+    ahb_run(ops);
+    clear_rejected();
+    candidates.push_back(shadow_cfg(port));
+    expect_fetch();
+
+    ops.delete();
+    for (int group = 0; group < 8; group++) begin
+      ops.push_back(op_write(block + 12'(4 * last), 32'h0000_0101));
+      write_index.push_back(ops.size() - 1);
+      candidate = candidates[candidates.size() - 1];
+      candidate.base[last] = 4'd1;
+      candidate.size[last] = 4'd1;
+      candidates.push_back(candidate);
+      ops.push_back(op_write(block + 12'(4 * last), 32'(NUM_VC + 1) | (32'(group + 2) << 8)));
+      write_index.push_back(ops.size() - 1);
+      candidate.base[last] = 4'(NUM_VC + 1);
+      candidate.size[last] = 4'(group + 2);
+      candidates.push_back(candidate);
+      ops.push_back(op_read(12'h004));
+    end
+
+    env[port].cfg_open = 1;
+    for (int other = 0; other < PORTS; other++)
+      for (int which = 0; which < 5; which++)
+        counts_before[other][which] = counter_count(other, which);
+    fork
+      ahb_run(ops);
+      begin
+        repeat (lead) @(posedge hclk);
+        rst_pulse(2, -1);
+      end
+    join
+    check_reads_across_rst(ops, counts_before, 0, PORTS'(1 << port));
+    wait_ready();
+    wait_cycles(100);
+
+    // bounds from the write times, and the bit as CFG_LOADED first reads 1
+    must = 0;
+    foreach (write_index[index])
+      if (ahb_time[write_index[index]] + HCLK_NS / 2.0 < e9_ns)
+        must = index + 1;
+    first_loaded = ops.size();
+    for (int index = ops.size() - 1; index >= 0; index--)
+      if (!ops[index].write && ahb_time[index] > e11_ns && ahb_data[index][3:0] == 4'hF)
+        first_loaded = index;
+    may = 0;
+    foreach (write_index[index])
+      if (write_index[index] < first_loaded)
+        may = index + 1;
+    if (first_loaded < ops.size()) begin
+      rejected_read = ahb_data[first_loaded][8 + port];
+    end else begin
+      ops.delete();
+      ops.push_back(op_read(12'h004));
+      ahb_run(ops);
+      rejected_read = ahb_data[0][8 + port];
+    end
+    for (int index = 0; index < ops.size(); index++) begin
+      if (ops[index].write || index == first_loaded)
+        continue;
+      if (index > first_loaded && ahb_data[index][8 + port] != rejected_read)
+        fail($sformatf("port %0d CFG_REJECTED changed after CFG_LOADED read 1", port));
+      if (index < first_loaded && ahb_data[index][8 + port] && (ahb_time[index] < e11_ns || !rejected_read))
+        fail($sformatf("port %0d CFG_REJECTED read 1 before the fetch that %s", port,
+                       rejected_read ? "rejects it" : "accepts it"));
+    end
+
+    seen = env[port].init_seen;
+    taken = -1;
+    for (int index = must; index <= may; index++)
+      if (same_credits(initial_credits(fetched_cfg(candidates[index])), seen) &&
+          rejected_read == !owns_every_channel(candidates[index]))
+        taken = index;
+    if (rejected_read)
+      $display("ownership race port %0d: %0d writes landed before E9, %0d before CFG_LOADED read 1, the fetch rejected the port",
+               port, must, may);
+    else
+      $display("ownership race port %0d: %0d writes landed before E9, %0d before CFG_LOADED read 1, the fetch took %0d",
+               port, must, may, taken);
+    if (taken < 0) begin
+      fail($sformatf("port %0d: %0d initial credits and CFG_REJECTED %0d fit no prefix of %0d to %0d writes",
+                     port, seen.size(), rejected_read, must, may));
+      taken = 0;
+    end else if (rejected_read) begin
+      taken_invalid++;
+    end else if (taken > 0) begin
+      taken_valid++;
+    end
+    env[port].settle_config(fetched_cfg(candidates[taken]));
+    env[port].status_rejected = rejected_read;
+    read_status(4'hF);
+    read_config_registers();
+  endtask
+
+  task automatic ownership_race_case();
+    int taken_invalid;
+    int taken_valid;
+    taken_invalid = 0;
+    taken_valid = 0;
+    for (int lead = 2; lead < 8; lead++) begin
+      ownership_race((lead % 2 == 0) ? 3 : 0, lead, taken_invalid, taken_valid);
+      drain();
+    end
+    if (taken_invalid == 0 || taken_valid == 0)
+      fail($sformatf("ownership race: %0d fetches took a rejected prefix and %0d a valid one after a rejected write, each must be seen",
+                     taken_invalid, taken_valid));
+  endtask
+
+  // each channel of a rejected port alone, then all of them with bad flits, PCS ready low at times
+  // and far NAKs
+  task automatic rejected_traffic_steps();
+    int channel;
+    int unsigned sent_before [PORTS];
+    int unsigned vc_before [PORTS][NUM_VC];
+    real worst;
+
+    // one channel a port, each port on another. 13 usable slots give full rate up to a round trip
+    // of 156 cycles
+    for (int round = 0; round < NUM_VC; round++) begin
+      wait_quiet();
+      for (int port = 0; port < PORTS; port++) begin
+        channel = (port + round) % NUM_VC;
+        for (int vc = 0; vc < NUM_VC; vc++)
+          env[port].endless[vc] = vc == channel;
+        env[port].rt = (round_trip < 150) ? round_trip : 150;
+        sent_before[port] = env[port].vc_sent[channel];
+        env[port].traffic_on = 1;
+      end
+      measure(150, 500);
+      for (int port = 0; port < PORTS; port++) begin
+        channel = (port + round) % NUM_VC;
+        env[port].traffic_on = 0;
+        if (env[port].window_cycles_per_flit() > 16.0)
+          fail($sformatf("port %0d channel %0d alone on the reset configuration: %0.2f CK_ROOT cycles per flit",
+                         port, channel, env[port].window_cycles_per_flit()));
+        if (env[port].vc_sent[channel] - sent_before[port] < 30)
+          fail($sformatf("port %0d channel %0d sent only %0d flits alone", port, channel,
+                         env[port].vc_sent[channel] - sent_before[port]));
+      end
+    end
+    wait_quiet(3000);
+
+    for (int port = 0; port < PORTS; port++) begin
+      for (int vc = 0; vc < NUM_VC; vc++)
+        vc_before[port][vc] = env[port].vc_sent[vc];
+    end
+    traffic_all(1, round_trip);
+    for (int port = 0; port < PORTS; port++) begin
+      env[port].corrupt_pm = 10;
+      env[port].far_nak_pm = 10;
+      env[port].ready_pm = 900;
+    end
+    wait_cycles(700);
+    drain();
+    for (int port = 0; port < PORTS; port++)
+      for (int vc = 0; vc < NUM_VC; vc++)
+        if (env[port].vc_sent[vc] - vc_before[port][vc] < 5)
+          fail($sformatf("port %0d channel %0d sent only %0d flits with all channels busy", port, vc,
+                         env[port].vc_sent[vc] - vc_before[port][vc]));
+  endtask
+
+  // one word a configuration, a byte a channel with SIZE above BASE and channel 0 lowest. the first
+  // SWEEP_VALID are valid and the rest rejected. together they change the verdict for any single
+  // slot added to or dropped from one channel's region, at its edges or beyond them
+  localparam int SWEEP_VALID = 29;
+  localparam bit [31:0] SWEEP [54] = '{
+    32'h12131514, 32'h16131415, 32'h16151413, 32'h16141513, 32'h11101213, 32'h13141211,
+    32'h13121110, 32'h10121311, 32'h14151312, 32'h14151617, 32'h18161917, 32'h18191A17,
+    32'h1B1C1A19, 32'h16181719, 32'h15141716, 32'h1D1E1F1C, 32'h1F1E1D1C, 32'h1A191B1C,
+    32'h1719181A, 32'h17191618, 32'h1B1A1918, 32'h191A1C1B, 32'h1E1F1C1D, 32'h1D1B1C1E,
+    32'h1C1B6E2D, 32'h1C1D1E1F, 32'h13111012, 32'h191C1B1A, 32'h202D1125, 32'h1B0B6F16,
+    32'h1E151E16, 32'h08181E1F, 32'h153E1E15, 32'h64272D2D, 32'h37271019, 32'h06161819,
+    32'h9F162F33, 32'h1C161611, 32'h1C121F1C, 32'h011F111C, 32'h1F01111D, 32'h1F0D1B1D,
+    32'h1D1F171D, 32'h0A1F1A11, 32'h04141A19, 32'h02141219, 32'h131A1319, 32'h992B2B07,
+    32'h1F181A18, 32'h001D1A10, 32'h1C071517, 32'h19191117, 32'h29221622, 32'h07141712
+  };
+
+  function automatic void sweep_rounds();
+    port_cfg_t cfg [PORTS];
+    bit [PORTS-1:0] rejected;
+    int index;
+    for (int round = 0; round < $size(SWEEP); round++) begin
+      for (int port = 0; port < PORTS; port++) begin
+        index = (round + 13 * port) % $size(SWEEP);
+        cfg[port] = default_cfg();
+        for (int vc = 0; vc < NUM_VC; vc++) begin
+          cfg[port].base[vc] = SWEEP[index][8 * vc +: 4];
+          cfg[port].size[vc] = SWEEP[index][8 * vc + 4 +: 4];
+        end
+        rejected[port] = index >= SWEEP_VALID;
+      end
+      add_round(cfg[0], cfg[1], cfg[2], cfg[3], rejected, 0);
+    end
+  endfunction
+
+  // HCLK rising edges in (from_ns, to_ns]
+  function automatic int hclk_rises_between(real from_ns, real to_ns);
+    return int'($floor((to_ns - hclk_first_rise) / HCLK_NS + 1.0e-6)) -
+           int'($floor((from_ns - hclk_first_rise) / HCLK_NS + 1.0e-6));
+  endfunction
+
+  // time from an edge to the first HCLK rising edge after it
+  function automatic real hclk_after(real edge_ns);
+    return hclk_first_rise + HCLK_NS * ($floor((edge_ns - hclk_first_rise) / HCLK_NS + 1.0e-6) + 1.0) - edge_ns;
+  endfunction
+
+  real ck_rise_ns = 0.0;
+  real ck_period_ns = 0.0;
+
+  always @(posedge ck_root) begin
+    ck_period_ns = $realtime - ck_rise_ns;
+    ck_rise_ns = $realtime;
+  end
+
+  // the fetch copies the registers on the third HCLK edge after E11 and raises cfg_valid on the
+  // third CK_ROOT edge after the sixth, and CFG_LOADED reads 1 from the eighth
+  localparam int FETCH_COPY_HCLK = 3;
+  localparam int FETCH_VALID_HCLK = 6;
+  localparam int FETCH_VALID_CK = 3;
+  localparam int FETCH_LOADED_HCLK = 8;
+
+  // CK_ROOT edges from E0 to the rise of die ready, with the first HCLK edge after E11 the given
+  // time after it. the partition takes cfg_valid on the next CK_D2 edge (odd edges from E0), its
+  // masks follow on the one after and die ready a CK_ROOT edge later
+  function automatic int fetch_ready_cycles(real hclk_ns, real ck_ns);
+    int valid_edge;
+    valid_edge = 11 + int'($floor((hclk_ns + (FETCH_VALID_HCLK - 1) * HCLK_NS) / ck_ns + 1.0e-6)) + FETCH_VALID_CK;
+    return valid_edge + ((valid_edge % 2 == 0) ? 1 : 2) + 3;
+  endfunction
+
+  // hresetn falling in a fetch that rejects port 0, so that the register block is first held in
+  // reset on the given HCLK edge after E11. before the copy edge the fetch is taken again after
+  // hresetn, from the reset values; from it on the fetch keeps the reset configuration that the
+  // check put in place of the written one. either way the port runs on the reset configuration and
+  // CFG_REJECTED reads 0 from the first transfer after hresetn until the next rst_n
+  task automatic hreset_in_rejecting_fetch(int reset_edge);
+    ahb_op_t ops [$];
+    ahb_op_t trailing [$];
+    real e11_expect;
+    real fall_ns;
+    bit [31:0] read_before [$];
+    real time_before [$];
+    int lead_reads;
+    int rises;
+    bit set_seen;
+    bit loaded;
+
+    // channel 1 on the slot of channel 0
+    ops.push_back(op_write(12'h104, 32'h0000_0100));
+    ahb_run(ops);
+    if (owns_every_channel(shadow_cfg(0)))
+      fail("bench error: port 0 is valid in the hresetn case");
+    for (int port = 0; port < PORTS; port++)
+      env[port].cfg_next = default_cfg();
+    rst_pulse(2, -1);
+    @(posedge ck_root);
+    e11_expect = $realtime + 11.0 * ck_period_ns;
+
+    // STATUS on every HCLK cycle until the edge before hresetn falls
+    @(negedge hclk);
+    lead_reads = reset_edge - 2 - hclk_rises_between(e11_expect, $realtime);
+    ops.delete();
+    for (int index = 0; index < lead_reads; index++)
+      ops.push_back(op_read(12'h004));
+    if (ops.size() > 0) begin
+      ahb_run(ops, 1);
+      read_before = ahb_data;
+      time_before = ahb_time;
+    end
+    for (int index = 0; index < 8; index++)
+      trailing.push_back(op_read(12'h004));
+    fork
+      hreset_pulse(3, trailing);
+      begin
+        @(negedge hresetn);
+        fall_ns = $realtime;
+      end
+    join
+    if (hclk_rises_between(e11_ns, fall_ns) != reset_edge - 1)
+      fail($sformatf("bench error: hresetn fell after HCLK edge %0d of the fetch, not %0d",
+                     hclk_rises_between(e11_ns, fall_ns), reset_edge - 1));
+
+    // after hresetn every port reads 0, and CFG_LOADED rises once
+    loaded = 0;
+    for (int index = 0; index < trailing.size(); index++) begin
+      ahb_reads++;
+      if (ahb_data[index][11:8] != 4'h0)
+        fail($sformatf("hresetn on HCLK edge %0d of a fetch that rejects port 0: CFG_REJECTED reads %04b after it",
+                       reset_edge, ahb_data[index][11:8]));
+      if (ahb_data[index][3:0] == 4'hF)
+        loaded = 1;
+      else if (ahb_data[index][3:0] != 4'h0 || loaded)
+        fail($sformatf("STATUS read %08h after hresetn in the fetch", ahb_data[index]));
+    end
+
+    // before it, port 0 reads 1 from the copy edge on
+    set_seen = 0;
+    for (int index = 0; index < read_before.size(); index++) begin
+      ahb_reads++;
+      rises = hclk_rises_between(e11_ns, time_before[index]);
+      if (rises >= 1 && read_before[index][11:8] != {3'b000, rises >= FETCH_COPY_HCLK})
+        fail($sformatf("CFG_REJECTED reads %04b after HCLK edge %0d of a fetch that rejects port 0",
+                       read_before[index][11:8], rises));
+      set_seen |= read_before[index][8];
+    end
+    if (reset_edge > FETCH_COPY_HCLK + 1 && !set_seen)
+      fail($sformatf("bench error: no read before hresetn on HCLK edge %0d showed the rejection", reset_edge));
+    $display("hresetn from HCLK edge %0d of a fetch that rejects port 0: CFG_REJECTED read %0d before it and 0 after it",
+             reset_edge, set_seen);
+
+    wait_ready();
+    read_status(4'hF);
+  endtask
+
+  // every register at its reset value first
+  task automatic hreset_fetch_steps();
+    ahb_op_t none [$];
+    hreset_pulse(3, none);
+    for (int reset_edge = 2; reset_edge <= FETCH_LOADED_HCLK + 2; reset_edge++)
+      hreset_in_rejecting_fetch(reset_edge);
+  endtask
+
+  localparam int PHASE_BINS = 16;
+
+  // fetches after rst_n with E11 in each sixteenth of the HCLK cycle, each reset timed to land E11
+  // in a bin not yet seen. die ready must rise on the edge that the fetch's timing gives for the
+  // phase, and CFG_LOADED must read 0 after the third to the seventh HCLK edge after E11 and 1 from
+  // the eighth
+  task automatic fetch_length_steps();
+    ahb_op_t ops [$];
+    port_cfg_t cfg [PORTS];
+    bit [PHASE_BINS-1:0] seen;
+    int lead;
+    int bin;
+    int wait_for;
+    int expected;
+    int cycles;
+    int rises;
+    int shortest;
+    int longest;
+    int shortest_expected;
+    int longest_expected;
+    bit [1:0] edge_read;
+    real phase;
+    real e11_expect;
+    longint call_edge;
+
+    for (int port = 0; port < PORTS; port++)
+      cfg[port] = shadow_cfg(port);
+    expect_rejected(cfg, '0);
+    for (int index = 0; index < 16; index++)
+      ops.push_back(op_read(12'h004));
+    seen = '0;
+    lead = 3;
+    shortest = 1000;
+    longest = 0;
+    for (int fetch = 0; fetch < 2 * PHASE_BINS && seen != '1; fetch++) begin
+      // the first wait that lands E11 in a new bin
+      wait_for = -1;
+      for (int delay = 0; delay < 100 && wait_for < 0; delay++) begin
+        e11_expect = ck_rise_ns + real'(lead + 11 + delay) * ck_period_ns;
+        bin = int'($floor(hclk_after(e11_expect) / HCLK_NS * PHASE_BINS));
+        if (bin < PHASE_BINS && !seen[bin])
+          wait_for = delay;
+      end
+      wait_cycles((wait_for < 0) ? 0 : wait_for);
+
+      call_edge = edge_count;
+      expect_fetch();
+      fork
+        rst_pulse(2, -1);
+        ahb_run(ops);
+      join
+      wait_ready();
+      lead = int'(e0 - call_edge);
+
+      // die ready on every port
+      phase = hclk_after(e11_ns);
+      seen[int'($floor(phase / HCLK_NS * PHASE_BINS)) % PHASE_BINS] = 1;
+      expected = fetch_ready_cycles(phase, ck_period_ns);
+      for (int port = 0; port < PORTS; port++) begin
+        cycles = int'(env[port].ready_rise_cycle - e0);
+        if (cycles != expected)
+          fail($sformatf("port %0d: die ready %0d CK_ROOT cycles after E0 with HCLK %0.3f ns after E11, expected %0d",
+                         port, cycles, phase, expected));
+        if (cycles < shortest)
+          shortest = cycles;
+        if (cycles > longest)
+          longest = cycles;
+      end
+      $display("fetch with HCLK %0.3f ns after E11: die ready %0d CK_ROOT cycles after E0", phase, cycles);
+
+      // CFG_LOADED against the HCLK edges after E11
+      edge_read = 2'b00;
+      for (int index = 0; index < ops.size(); index++) begin
+        ahb_reads++;
+        rises = hclk_rises_between(e11_ns, ahb_time[index]);
+        if (ahb_data[index][11:8] != rejected_model() || ahb_data[index][7:4] != 4'h0)
+          fail($sformatf("STATUS read %08h in a fetch that accepts every port", ahb_data[index]));
+        if (rises >= FETCH_COPY_HCLK && ahb_data[index][3:0] != ((rises >= FETCH_LOADED_HCLK) ? 4'hF : 4'h0))
+          fail($sformatf("CFG_LOADED reads %h after HCLK edge %0d of the fetch", ahb_data[index][3:0], rises));
+        if (rises == FETCH_LOADED_HCLK - 1)
+          edge_read[0] = 1;
+        if (rises == FETCH_LOADED_HCLK)
+          edge_read[1] = 1;
+      end
+      if (edge_read != 2'b11)
+        fail("bench error: the STATUS reads missed the edge at which CFG_LOADED rises");
+    end
+    if (seen != '1)
+      fail($sformatf("bench error: the fetches left HCLK phase bins %b unseen", ~seen));
+
+    // the extremes over every phase
+    shortest_expected = 1000;
+    longest_expected = 0;
+    for (int step = 1; step <= 5000; step++) begin
+      expected = fetch_ready_cycles(real'(step) * HCLK_NS / 5000.0, ck_period_ns);
+      if (expected < shortest_expected)
+        shortest_expected = expected;
+      if (expected > longest_expected)
+        longest_expected = expected;
+    end
+    $display("FIGURE fetch_ready_cycles_min %0d", shortest);
+    $display("FIGURE fetch_ready_cycles_max %0d", longest);
+    if (shortest != shortest_expected || longest != longest_expected)
+      fail($sformatf("die ready %0d to %0d CK_ROOT cycles after E0 over the phases of HCLK, expected %0d to %0d",
+                     shortest, longest, shortest_expected, longest_expected));
+  endtask
+
+  task automatic ownership_cases(int only);
+    port_cfg_t cfg [PORTS];
+    ahb_op_t ops [$];
+    int traffic;
+    bit short_run;
+    for (int number = 1; number <= 9; number++) begin
+      if (only != 0 && only != number)
+        continue;
+
+      // the case's fetches of written configurations
+      round_cfg.delete();
+      round_rejected.delete();
+      round_clear.delete();
+      round_ops.delete();
+      round_ops_end.delete();
+      traffic = 0;
+      short_run = 0;
+      case (number)
+        1: begin
+          nested_rounds();
+          traffic = 200;
+        end
+        2: begin
+          edge_rounds();
+          traffic = 200;
+        end
+        3: add_round(make_cfg(0, 3, 3, 2, 5, 2, 7, 2, 31, 'h00), make_cfg(4, 4, 6, 4, 15, 0, 0, 2, 20, 'h81),
+                     make_cfg(8, 0, 9, 0, 10, 0, 11, 0, 12, 'hF8), make_cfg(0, 1, 1, 5, 2, 3, 8, 1, 2, 'h90), 4'b1000);
+        4: rejected_bit_rounds();
+        6: add_round(make_cfg(0, 8, 1, 2, 8, 1, 9, 1, 3, 'h3C), make_cfg(0, 1, 1, 1, 6, 4, 7, 2, 1, 'hFE),
+                     make_cfg(12, 4, 0, 6, 4, 2, 13, 0, 25, 'h77), make_cfg(3, 0, 3, 0, 3, 0, 3, 0, 10, 'hF0), 4'b1111);
+        7: begin
+          sweep_rounds();
+          short_run = 1;
+        end
+        default: ;
+      endcase
+      for (int round = 0; round < round_rejected.size(); round++) begin
+        for (int port = 0; port < PORTS; port++)
+          cfg[port] = round_cfg[PORTS * round + port];
+        if (round_clear[round])
+          clear_rejected();
+        fetch_written(cfg, round_rejected[round], short_run);
+        ops.delete();
+        for (int index = (round > 0) ? round_ops_end[round - 1] : 0; index < round_ops_end[round]; index++)
+          ops.push_back(round_ops[index]);
+        if (ops.size() > 0) begin
+          ahb_run(ops);
+          ahb_check(ops, 4'hF);
+        end
+        if (traffic > 0) begin
+          traffic_all(1, round_trip);
+          wait_cycles(traffic);
+          drain();
+          read_counters();
+        end
+      end
+
+      // what the case does beyond them
+      case (number)
+        3: full_rate_steps();
+        4: rejected_bit_steps();
+        5: ownership_race_case();
+        6: rejected_traffic_steps();
+        8: hreset_fetch_steps();
+        9: fetch_length_steps();
+        default: ;
+      endcase
+      drain();
+      read_counters();
+    end
+    read_status(4'hF);
+  endtask
+
   // a write whose data phase ends with hresetn low is lost, so the register reads its reset value
   task automatic hreset_in_write(bit [11:0] addr, bit [31:0] data, real fall);
     ahb_op_t ops [$];
@@ -1925,6 +2785,95 @@
     env[port].traffic_on = 1;
   endtask
 
+  // transfers on tck in scan mode. each address phase is driven a quarter period before a rising
+  // edge of tck and its read data is taken a quarter period after it, so that a register block
+  // clocked on the falling edge returns the data of the transfer before
+  task automatic scan_ahb_run(input ahb_op_t ops [$]);
+    int kind;
+    ahb_data.delete();
+    ahb_cycle.delete();
+    ahb_time.delete();
+    ahb_expect.delete();
+    ahb_kind.delete();
+    for (int index = 0; index <= ops.size(); index++) begin
+      @(negedge tck);
+      #(TCK_NS / 4.0);
+      if (index > 0)
+        ahb_hwdata <= ops[index - 1].wdata;
+      if (index < ops.size()) begin
+        ahb_hsel <= ops[index].sel;
+        ahb_haddr <= ops[index].addr;
+        ahb_htrans <= ops[index].trans;
+        ahb_hwrite <= ops[index].write;
+        ahb_hsize <= ops[index].size;
+        ahb_hready <= ops[index].ready_in;
+        @(posedge tck);
+        #(TCK_NS / 4.0);
+        ahb_expect.push_back(register_value(ops[index].addr, kind));
+        ahb_kind.push_back(kind);
+        ahb_data.push_back(ahb_hrdata);
+        ahb_cycle.push_back(edge_count);
+        ahb_time.push_back($realtime);
+        shadow_write(ops[index]);
+      end else begin
+        ahb_hsel <= 1'b0;
+        ahb_htrans <= 2'b00;
+        ahb_hwrite <= 1'b0;
+      end
+    end
+    @(posedge tck);
+    #(TCK_NS / 4.0);
+  endtask
+
+  // scan_mode changes only while ck_root, hclk and tck are all low, so that no clock of the
+  // design sees an extra edge
+  task automatic set_scan_mode(bit on);
+    @(negedge hclk);
+    @(negedge ck_root);
+    #(0.1);
+    scan_mode = on;
+  endtask
+
+  // register accesses on the test clock while rst_n holds every port in reset. the registers
+  // written here are fetched when rst_n ends
+  task automatic scan_registers();
+    ahb_op_t ops [$];
+    rst_force_low = 1;
+    wait_cycles(12);
+    set_scan_mode(1);
+    tck_on = 1;
+    repeat (4) @(posedge tck);
+
+    ops.push_back(op_read(12'h000));
+    ops.push_back(op_read(12'h008));
+    ops.push_back(op_read(12'h100));
+    ops.push_back(op_write(12'h104, 32'h0000_0205));
+    ops.push_back(op_read(12'h104));
+    ops.push_back(op_read(12'h000));
+    ops.push_back(op_write(12'h320, 32'h0000_0009));
+    ops.push_back(op_read(12'h320));
+    ops.push_back(op_read(12'h004));
+    ops.push_back(op_write(12'h424, 32'h0000_00A5));
+    ops.push_back(op_read(12'h008));
+    ops.push_back(op_read(12'h424));
+    ops.push_back(op_read(12'h104));
+    scan_ahb_run(ops);
+    ahb_check(ops, 4'h0);
+    $display("scan mode: %0d transfers on tck with every port in reset", ops.size());
+
+    // the clock stops low at the end of its current cycle
+    tck_on = 0;
+    #(TCK_NS + 0.1);
+    set_scan_mode(0);
+    release_rst();
+    wait_ready();
+    read_config_registers();
+    traffic_all(1, round_trip);
+    wait_cycles(400);
+    drain();
+    read_counters();
+  endtask
+
   // resets alone and together, at their minimum lengths, in traffic
   task automatic test_resets();
     ahb_op_t ops [$];
@@ -2051,6 +3000,9 @@
     drain();
     read_counters();
     read_status(4'hF);
+
+    // register block on the test clock
+    scan_registers();
   endtask
 
   function automatic plan_t plan_step(int gap, int corrupt, int value = -1, bit again = 0, int align = ALIGN_ANY);
@@ -2252,8 +3204,11 @@
   endfunction
 
   // upper halves of the counters: LINK_ERRORS and REPLAYS pass 0x10000 on every port, and
-  // FLITS_OUT passes it on port 0, which takes 65,536 flits at full rate
+  // FLITS_OUT passes it on port 0, which takes 65,536 flits at full rate, or on every port with
+  // +wrap_all_ports
   task automatic test_counter_wrap();
+    bit all_ports;
+    all_ports = $test$plusargs("wrap_all_ports");
     if (!$test$plusargs("timeout_us"))
       timeout_us = int'($ceil(1.2e6 * period_ns / 1000.0));
     power_up();
@@ -2267,15 +3222,16 @@
       for (int vc = 0; vc < NUM_VC; vc++)
         env[port].endless[vc] = 1;
       env[port].rt = round_trip;
-      env[port].traffic_on = port == 0;
+      env[port].traffic_on = port == 0 || all_ports;
     end
     wrap_words = 1;
 
     while (!wrap_words_done())
       wait_cycles(256);
     read_counters();
-    while (env[0].flits_out < WRAP_COUNT + 8)
-      wait_cycles(256);
+    for (int port = 0; port < PORTS; port++)
+      while (env[port].traffic_on && env[port].flits_out < WRAP_COUNT + 8)
+        wait_cycles(256);
     read_counters();
 
     wrap_words = 0;
@@ -2311,7 +3267,11 @@
       "die_errors": test_die_errors();
       "far_errors": test_far_errors();
       "backpressure": test_backpressure();
-      "registers": test_registers();
+      "registers": begin
+        void'($value$plusargs("region_case=%d", region_case));
+        test_registers();
+        ownership_cases(region_case);
+      end
       "resets": test_resets();
       "random": test_random();
       "model_cases": test_model_cases();
