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
@@ -17,6 +17,7 @@
   int unsigned trace_port = 0;
   bit          four_state = 0;
   int          counter_age_cycles = 51;
+  int unsigned region_case = 0;
 
   // clocks
   logic ck_root = 1'b0;
@@ -324,6 +325,8 @@
         shadow_region[port][vc] = 32'h100 | 32'(vc);
       shadow_credit_init[port] = 32'(SLOTS - NUM_VC);
       shadow_link_seq_init[port] = 32'h0;
+      if (env[port] != null)
+        env[port].status_rejected = 0;
     end
   endfunction
 
@@ -350,7 +353,7 @@
         return ID_VALUE;
       if (offset == 'h04) begin
         kind = 2;
-        return 0;
+        return {20'h0, rejected_model(), 8'h0};
       end
       if (offset == 'h08)
         return PARAMS_VALUE;
@@ -378,6 +381,10 @@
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
@@ -468,8 +475,8 @@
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
@@ -1551,7 +1558,9 @@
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
@@ -1560,6 +1569,7 @@
     int counter_window;
     bit [31:0] value;
     loaded = 0;
+    rejected_seen = '0;
     status_window = 0;
     counter_window = 0;
     for (int index = 0; index < ops.size(); index++) begin
@@ -1575,8 +1585,11 @@
 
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
@@ -1640,6 +1653,12 @@
     port_cfg_t cfg [PORTS];
     bit [11:0] addr;
     power_up();
+    if ($value$plusargs("region_case=%d", region_case)) begin
+      release_rst();
+      wait_ready();
+      ownership_cases(region_case);
+      return;
+    end
 
     // reset values and empty addresses
     ops.push_back(op_read(12'h000));
@@ -1787,6 +1806,539 @@
     drain();
     read_counters();
     read_config_registers();
+    ownership_cases(0);
+  endtask
+
+  // slot ownership: ports whose regions leave a channel without a slot of its own, and CFG_REJECTED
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
+  // CFG_REJECTED in reads across a fetch: the old bits until E11, the new ones once CFG_LOADED reads
+  // 1 or once they have shown. the test judges the ports in free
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
+  task automatic clear_rejected(bit [PORTS-1:0] ports = '1);
+    ahb_op_t ops [$];
+    ops.push_back(op_write(12'h004, 32'(ports) << 8));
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
+  // written configuration, fetched across an rst_n with STATUS and counters read every HCLK cycle
+  task automatic fetch_written(port_cfg_t cfg [PORTS], bit [PORTS-1:0] rejected);
+    bit [PORTS-1:0] previous;
+    expect_rejected(cfg, rejected);
+    previous = rejected_model();
+    program_ports(cfg);
+    read_config_registers();
+    expect_fetch();
+    reads_across_rst(4, 80);
+    wait_ready();
+    if (rejected_model() != (previous | rejected))
+      fail($sformatf("bench error: CFG_REJECTED model %04b after a fetch that rejects %04b", rejected_model(), rejected));
+    read_status(4'hF);
+    read_config_registers();
+  endtask
+
+  task automatic traffic_burst(int cycles);
+    traffic_all(1, round_trip);
+    wait_cycles(cycles);
+    drain();
+    read_counters();
+  endtask
+
+  // a higher channel's region inside lower ones, for every channel above 0
+  task automatic nested_regions_case();
+    port_cfg_t cfg [PORTS];
+
+    // channel 1 inside 0, 2 inside 1, 3 inside 1 and 2 across their boundary; port 3 valid
+    clear_rejected();
+    cfg[0] = make_cfg(2, 6, 3, 2, 8, 2, 10, 1, 7, 'h40);
+    cfg[1] = make_cfg(0, 2, 5, 4, 6, 2, 12, 3, 3, 'hC3);
+    cfg[2] = make_cfg(0, 1, 4, 3, 7, 3, 5, 4, 9, 'h11);
+    cfg[3] = make_cfg(9, 3, 10, 3, 12, 2, 15, 0, 20, 'h7F);
+    fetch_written(cfg, 4'b0111);
+    traffic_burst(300);
+
+    // 3 on a slot of 0 by SIZE 0, 2 inside 0 and 1 across their boundary, 1 equal to 0 past slot 15
+    clear_rejected();
+    cfg[0] = make_cfg(4, 2, 6, 2, 0, 3, 14, 2, 5, 'h02);
+    cfg[1] = make_cfg(6, 5, 0, 1, 1, 1, 10, 0, 14, 'hFD);
+    cfg[2] = make_cfg(3, 2, 5, 2, 4, 2, 15, 9, 1, 'h20);
+    cfg[3] = make_cfg(13, 9, 13, 15, 0, 1, 1, 1, 0, 'h99);
+    fetch_written(cfg, 4'b1110);
+    traffic_burst(300);
+
+    // every port rejected: 3 on the last slot of 2, 2 on the clipped end of 0, 1 on the single
+    // slot of 0, 3 inside 0, 1 and 2 together
+    clear_rejected();
+    cfg[0] = make_cfg(0, 1, 1, 1, 8, 8, 15, 1, 2, 'hE0);
+    cfg[1] = make_cfg(10, 15, 2, 1, 15, 4, 3, 1, 30, 'h05);
+    cfg[2] = make_cfg(7, 0, 7, 1, 8, 1, 9, 1, 11, 'h5A);
+    cfg[3] = make_cfg(0, 3, 3, 2, 5, 2, 1, 5, 16, 'hFF);
+    fetch_written(cfg, 4'b1111);
+    traffic_burst(300);
+  endtask
+
+  // SIZE 0, BASE 15 and overlaps that leave each channel one slot, beside a port one slot short
+  task automatic valid_edges_case();
+    port_cfg_t cfg [PORTS];
+
+    clear_rejected();
+    cfg[0] = make_cfg(9, 0, 3, 0, 15, 0, 0, 0, 31, 'h31);
+    cfg[1] = make_cfg(15, 8, 14, 3, 13, 15, 12, 4, 11, 'hA0);
+    cfg[2] = make_cfg(2, 4, 2, 5, 6, 2, 0, 9, 0, 'h0F);
+    cfg[3] = make_cfg(15, 8, 15, 0, 14, 1, 13, 1, 6, 'h44);
+    fetch_written(cfg, 4'b1000);
+    traffic_burst(300);
+
+    // port 0 is port 1 with channel 3 one slot shorter; port 2 has no shared slot
+    clear_rejected();
+    cfg[0] = make_cfg(0, 4, 4, 0, 5, 0, 3, 3, 9, 'h10);
+    cfg[1] = make_cfg(0, 4, 4, 0, 5, 0, 3, 4, 8, 'h11);
+    cfg[2] = make_cfg(15, 0, 0, 12, 12, 2, 13, 3, 31, 'h12);
+    cfg[3] = make_cfg(1, 0, 0, 0, 15, 15, 14, 15, 12, 'h13);
+    fetch_written(cfg, 4'b0001);
+    traffic_burst(300);
+  endtask
+
+  // valid programmed regions at full rate, and a rejected port beside them
+  task automatic full_rate_case();
+    port_cfg_t cfg [PORTS];
+    real worst;
+
+    clear_rejected();
+    cfg[0] = make_cfg(0, 3, 3, 2, 5, 2, 7, 2, 31, 'h00);
+    cfg[1] = make_cfg(4, 4, 6, 4, 15, 0, 0, 2, 20, 'h81);
+    cfg[2] = make_cfg(8, 0, 9, 0, 10, 0, 11, 0, 12, 'hF8);
+    cfg[3] = make_cfg(0, 1, 1, 5, 2, 3, 8, 1, 2, 'h90);
+    fetch_written(cfg, 4'b1000);
+    traffic_all(1, round_trip);
+    measure(500, 1600);
+    worst = slowest_port();
+    $display("programmed regions: %0.2f CK_ROOT cycles per flit at the slowest port", worst);
+    if (worst > 16.0)
+      fail($sformatf("programmed regions: %0.2f CK_ROOT cycles per flit, above 16", worst));
+    drain();
+    read_counters();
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
+    bit bit_value;
+    longint phase;
+    clear_bit = 32'(1) << (8 + port);
+    guess = -1;
+    zero_at = -1;
+    hit = 0;
+    for (int attempt = 0; attempt < 6 && !hit; attempt++) begin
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
+        fail($sformatf("port %0d CFG_REJECTED never read 1 across a fetch that rejects it", port));
+        break;
+      end else begin
+        zero_at = guess;
+        guess = guess - 1;
+      end
+    end
+    if (!hit && zero_at >= 0 && zero_at inside {seen_at})
+      fail($sformatf("port %0d: a write of 1 on the edge at which the fetch sets CFG_REJECTED (stream edge %0d) left it 0",
+                     port, zero_at));
+    else if (!hit)
+      fail($sformatf("port %0d: no attempt put the write of 1 on the edge that sets CFG_REJECTED", port));
+    clear_rejected();
+  endtask
+
+  // set, read, kept, cleared and set again
+  task automatic rejected_bit_case();
+    port_cfg_t cfg [PORTS];
+    ahb_op_t ops [$];
+
+    clear_rejected();
+    cfg[0] = make_cfg(1, 2, 3, 2, 5, 2, 7, 2, 8, 'h01);
+    cfg[1] = make_cfg(0, 4, 4, 2, 2, 1, 6, 1, 4, 'h21);
+    cfg[2] = default_cfg();
+    cfg[3] = make_cfg(12, 0, 13, 0, 14, 0, 15, 0, 12, 'hF1);
+    fetch_written(cfg, 4'b0010);
+
+    // writes of 0, of other bits, of other sizes and to other registers leave it set
+    ops.push_back(op_write(12'h004, 32'h0));
+    ops.push_back(op_read(12'h004));
+    ops.push_back(op_write(12'h004, 32'hFFFF_F0FF));
+    ops.push_back(op_read(12'h004));
+    ops.push_back(op_write(12'h004, 32'hFFFF_FFFF, 3'd0));
+    ops.push_back(op_read(12'h004));
+    ops.push_back(op_write(12'h004, 32'hFFFF_FFFF, 3'd1));
+    ops.push_back(op_read(12'h004));
+    ops.push_back(op_write(12'h004, 32'h0000_0D00));
+    ops.push_back(op_read(12'h004));
+    ops.push_back(op_write(12'h000, 32'hFFFF_FFFF));
+    ops.push_back(op_write(12'h008, 32'hFFFF_FFFF));
+    ops.push_back(op_write(12'h00C, 32'hFFFF_FFFF));
+    ops.push_back(op_write(12'h204, 32'h0000_0202));
+    ops.push_back(op_write(12'h220, 32'h0000_0004));
+    ops.push_back(op_read(12'h004));
+    ops.push_back(op_read(12'h204));
+    ahb_run(ops);
+    ahb_check(ops, 4'hF);
+
+    // a write of 1 clears it
+    ops.delete();
+    ops.push_back(op_write(12'h004, 32'h0000_0200));
+    ops.push_back(op_read(12'h004));
+    ahb_run(ops);
+    ahb_check(ops, 4'hF);
+
+    // the next fetch that rejects sets it again, here with port 2 as well
+    cfg[2] = make_cfg(5, 1, 5, 1, 6, 1, 7, 1, 12, 'h00);
+    fetch_written(cfg, 4'b0110);
+    clear_rejected(4'b0100);
+
+    // a fetch that accepts leaves each bit as it was
+    cfg[1] = default_cfg();
+    cfg[2] = default_cfg();
+    fetch_written(cfg, 4'b0000);
+    ops.delete();
+    ops.push_back(op_read(12'h004));
+    ahb_run(ops);
+    ahb_check(ops, 4'hF);
+    if (rejected_model() != 4'b0010)
+      fail($sformatf("bench error: CFG_REJECTED model %04b after an accepting fetch", rejected_model()));
+
+    // hresetn clears it
+    begin
+      ahb_op_t none [$];
+      hreset_pulse(3, none);
+    end
+    wait_cycles(400);
+    read_status(4'hF);
+
+    // hresetn in a fetch that rejects port 0: the port runs on the reset configuration whichever
+    // values the fetch took, and the bit reads 0
+    cfg[0] = make_cfg(0, 4, 1, 1, 4, 1, 5, 1, 9, 'h00);
+    cfg[1] = default_cfg();
+    cfg[2] = default_cfg();
+    cfg[3] = default_cfg();
+    program_ports(cfg);
+    for (int port = 0; port < PORTS; port++)
+      env[port].cfg_next = default_cfg();
+    rst_pulse(2, -1);
+    wait (edge_count >= e0 + 13);
+    begin
+      ahb_op_t none [$];
+      hreset_pulse(3, none);
+    end
+    wait_ready();
+    wait_cycles(400);
+    read_status(4'hF);
+    traffic_burst(300);
+
+    // a write of 1 on the edge at which a fetch sets the bit
+    cfg[3] = make_cfg(2, 3, 2, 1, 6, 1, 7, 1, 12, 'h0C);
+    program_ports(cfg);
+    clear_on_copy_edge(3);
+    traffic_burst(300);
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
+    // known start: channel 0 on slots 0 and 1, one slot each for the others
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
+    $display("ownership race port %0d: %0d writes landed before E9, %0d before CFG_LOADED read 1, CFG_REJECTED %0d, the fetch took %0d",
+             port, must, may, rejected_read, taken);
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
+    traffic_burst(300);
+    if (taken_invalid == 0 || taken_valid == 0)
+      fail($sformatf("ownership race: %0d fetches took a rejected prefix and %0d a valid one after a rejected write, each must be seen",
+                     taken_invalid, taken_valid));
+  endtask
+
+  // each channel of a rejected port alone, then all with errors, PCS stalls and far NAKs
+  task automatic rejected_traffic_case();
+    port_cfg_t cfg [PORTS];
+    int channel;
+    int unsigned sent_before [PORTS];
+    int unsigned vc_before [PORTS][NUM_VC];
+    real worst;
+
+    clear_rejected();
+    cfg[0] = make_cfg(0, 8, 1, 2, 8, 1, 9, 1, 3, 'h3C);
+    cfg[1] = make_cfg(0, 1, 1, 1, 6, 4, 7, 2, 1, 'hFE);
+    cfg[2] = make_cfg(12, 4, 0, 6, 4, 2, 13, 0, 25, 'h77);
+    cfg[3] = make_cfg(3, 0, 3, 0, 3, 0, 3, 0, 10, 'hF0);
+    fetch_written(cfg, 4'b1111);
+
+    // one channel a port, each port on another; 13 usable slots give full rate up to a round
+    // trip of 156 cycles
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
+    wait_cycles(1000);
+    drain();
+    read_counters();
+    for (int port = 0; port < PORTS; port++)
+      for (int vc = 0; vc < NUM_VC; vc++)
+        if (env[port].vc_sent[vc] - vc_before[port][vc] < 10)
+          fail($sformatf("port %0d channel %0d sent only %0d flits with all channels busy", port, vc,
+                         env[port].vc_sent[vc] - vc_before[port][vc]));
+  endtask
+
+  task automatic ownership_cases(int only);
+    if (only == 0 || only == 1)
+      nested_regions_case();
+    if (only == 0 || only == 2)
+      valid_edges_case();
+    if (only == 0 || only == 3)
+      full_rate_case();
+    if (only == 0 || only == 4)
+      rejected_bit_case();
+    if (only == 0 || only == 5)
+      ownership_race_case();
+    if (only == 0 || only == 6)
+      rejected_traffic_case();
+    read_status(4'hF);
   endtask
 
   // a write whose data phase ends with hresetn low is lost, so the register reads its reset value
