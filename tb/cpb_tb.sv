`timescale 1ns/1ps

module cpb_tb;
  import cpb_pkg::*;
  import cpb_tb_pkg::*;

  localparam real HCLK_NS = 5.0;
  localparam bit [31:0] ID_VALUE = 32'h4350_4201;
  localparam bit [31:0] PARAMS_VALUE = 32'(NUM_VC) | (32'(SLOTS) << 8);

  // run options
  string       test_name = "workload";
  int unsigned seed = 1;
  int unsigned round_trip = 200;
  int unsigned timeout_us = 40;
  real         period_ns = 0.8888;
  int unsigned trace_port = 0;
  bit          four_state = 0;
  int          counter_age_cycles = 51;

  // clocks
  logic ck_root = 1'b0;
  logic hclk = 1'b0;
  // scan is off in every run, so the test clock stays still
  logic tck = 1'b0;
  bit   clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) ck_root = ~ck_root;
  end

  initial begin
    wait (clocks_on);
    #(0.37 + real'(seed % 97) * 0.045);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
  end

  // design
  logic             rst_n = 1'b0;
  logic             hresetn = 1'b0;
  logic             scan_mode = 1'b0;
  logic             scan_en = 1'b0;
  logic [35:0]      scan_in = '0;
  logic [35:0]      scan_out;
  logic [287:0]     lt_in = '0;
  logic [287:0]     lt_out;

  logic [BEAT_W-1:0]  die_flit_data [PORTS];
  logic               die_flit_valid [PORTS];
  logic               die_flit_ready [PORTS];
  logic               die_retry_valid [PORTS];
  logic [SEQ_W-1:0]   die_retry_seq [PORTS];
  logic               die_credit_valid [PORTS];
  logic [VC_W-1:0]    die_credit_vc [PORTS];
  logic               die_credit_shared [PORTS];
  logic [PCS_W-1:0]   pcs_tx_data [PORTS];
  logic               pcs_tx_valid [PORTS];
  logic               pcs_tx_ready [PORTS];
  logic [63:0]        far_ack_word [PORTS];
  logic               far_ack_valid [PORTS];

  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [2:0]  ahb_hburst = 3'd0;
  logic [3:0]  ahb_hprot = 4'h3;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready = 1'b1;
  logic [31:0] ahb_hrdata;
  logic        ahb_hreadyout;
  logic        ahb_hresp;

  cpb_top dut (
    .ck_root            (ck_root),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .tck                (tck),
    .scan_mode          (scan_mode),
    .scan_en            (scan_en),
    .scan_in            (scan_in),
    .scan_out           (scan_out),
    .die0_flit_data     (die_flit_data[0]),
    .die0_flit_valid    (die_flit_valid[0]),
    .die0_flit_ready    (die_flit_ready[0]),
    .die0_retry_valid   (die_retry_valid[0]),
    .die0_retry_seq     (die_retry_seq[0]),
    .die0_credit_valid  (die_credit_valid[0]),
    .die0_credit_vc     (die_credit_vc[0]),
    .die0_credit_shared (die_credit_shared[0]),
    .pcs0_tx_data       (pcs_tx_data[0]),
    .pcs0_tx_valid      (pcs_tx_valid[0]),
    .pcs0_tx_ready      (pcs_tx_ready[0]),
    .far0_ack_word      (far_ack_word[0]),
    .far0_ack_valid     (far_ack_valid[0]),
    .die1_flit_data     (die_flit_data[1]),
    .die1_flit_valid    (die_flit_valid[1]),
    .die1_flit_ready    (die_flit_ready[1]),
    .die1_retry_valid   (die_retry_valid[1]),
    .die1_retry_seq     (die_retry_seq[1]),
    .die1_credit_valid  (die_credit_valid[1]),
    .die1_credit_vc     (die_credit_vc[1]),
    .die1_credit_shared (die_credit_shared[1]),
    .pcs1_tx_data       (pcs_tx_data[1]),
    .pcs1_tx_valid      (pcs_tx_valid[1]),
    .pcs1_tx_ready      (pcs_tx_ready[1]),
    .far1_ack_word      (far_ack_word[1]),
    .far1_ack_valid     (far_ack_valid[1]),
    .die2_flit_data     (die_flit_data[2]),
    .die2_flit_valid    (die_flit_valid[2]),
    .die2_flit_ready    (die_flit_ready[2]),
    .die2_retry_valid   (die_retry_valid[2]),
    .die2_retry_seq     (die_retry_seq[2]),
    .die2_credit_valid  (die_credit_valid[2]),
    .die2_credit_vc     (die_credit_vc[2]),
    .die2_credit_shared (die_credit_shared[2]),
    .pcs2_tx_data       (pcs_tx_data[2]),
    .pcs2_tx_valid      (pcs_tx_valid[2]),
    .pcs2_tx_ready      (pcs_tx_ready[2]),
    .far2_ack_word      (far_ack_word[2]),
    .far2_ack_valid     (far_ack_valid[2]),
    .die3_flit_data     (die_flit_data[3]),
    .die3_flit_valid    (die_flit_valid[3]),
    .die3_flit_ready    (die_flit_ready[3]),
    .die3_retry_valid   (die_retry_valid[3]),
    .die3_retry_seq     (die_retry_seq[3]),
    .die3_credit_valid  (die_credit_valid[3]),
    .die3_credit_vc     (die_credit_vc[3]),
    .die3_credit_shared (die_credit_shared[3]),
    .pcs3_tx_data       (pcs_tx_data[3]),
    .pcs3_tx_valid      (pcs_tx_valid[3]),
    .pcs3_tx_ready      (pcs_tx_ready[3]),
    .far3_ack_word      (far_ack_word[3]),
    .far3_ack_valid     (far_ack_valid[3]),
    .lt_in              (lt_in),
    .lt_out             (lt_out),
    .ahb_hsel           (ahb_hsel),
    .ahb_haddr          (ahb_haddr),
    .ahb_htrans         (ahb_htrans),
    .ahb_hwrite         (ahb_hwrite),
    .ahb_hsize          (ahb_hsize),
    .ahb_hburst         (ahb_hburst),
    .ahb_hprot          (ahb_hprot),
    .ahb_hwdata         (ahb_hwdata),
    .ahb_hready         (ahb_hready),
    .ahb_hrdata         (ahb_hrdata),
    .ahb_hreadyout      (ahb_hreadyout),
    .ahb_hresp          (ahb_hresp)
  );

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      die_flit_data[port] = '0;
      die_flit_valid[port] = 1'b0;
      pcs_tx_ready[port] = 1'b0;
      far_ack_word[port] = '0;
      far_ack_valid[port] = 1'b0;
    end
  end

  cpb_port_env env [PORTS];
  cpb_rng      bench_rng;

  // CK_ROOT edges and the reset timeline
  longint edge_count = 0;
  longint r0 = 1;
  longint e0 = -1;
  bit     rst_at [8];
  int     d4_phase = 3;
  bit     d4_next = 0;
  tick_t  tick_next;
  bit     live = 0;
  bit     rst_force_low = 1;
  int     rst_request = 0;
  int     rst_request_phase = -1;
  int     rst_low_left = 0;
  bit     valid_high_at_r0 [4];
  bit [287:0] lt_at [4];
  int unsigned lt_change_every = 1;
  longint lt_checked = 0;

  // times of the reset edges that register reads are judged against
  real    fourth_edge_ns = 0.0;
  real    e9_ns = 0.0;
  real    e11_ns = 0.0;

  always @(posedge ck_root) begin
    edge_count++;
    if (edge_count == r0 + 4)
      fourth_edge_ns = $realtime;
    if (e0 >= 0 && edge_count == e0 + 9)
      e9_ns = $realtime;
    if (e0 >= 0 && edge_count == e0 + 11)
      e11_ns = $realtime;
  end

  always @(ck_root or hclk) begin
    now_ns = $realtime;
    now_edge = edge_count;
  end

  function automatic tick_t make_tick(longint cycle, bit d4);
    tick_t k;
    k.cycle = cycle;
    k.d4 = d4;
    k.checks = cycle >= 5;
    k.live = e0 >= 0 && cycle >= e0 + 11;
    k.reset_begin = cycle == r0;
    k.die_quiet = cycle >= r0 + 4 && (e0 < 0 || cycle <= e0 + 10);
    k.pcs_quiet = cycle >= r0 + 3 && (e0 < 0 || cycle <= e0 + 10);
    k.fall_ok = cycle >= r0 && (e0 < 0 || cycle <= e0 + 10);
    k.since_e0 = (e0 >= 0) ? int'(cycle - e0) : -1;
    k.four_state = four_state;
    return k;
  endfunction

  function automatic port_out_t port_outputs(int port);
    port_out_t out;
    out.flit_ready = die_flit_ready[port];
    out.retry_valid = die_retry_valid[port];
    out.retry_seq = die_retry_seq[port];
    out.credit_valid = die_credit_valid[port];
    out.credit_vc = die_credit_vc[port];
    out.credit_shared = die_credit_shared[port];
    out.tx_data = pcs_tx_data[port];
    out.tx_valid = pcs_tx_valid[port];
    return out;
  endfunction

  // everything on CK_ROOT is sampled and driven at the falling edge, half a cycle from either side
  always @(negedge ck_root) begin
    longint cycle;
    tick_t  tick_now;
    port_in_t in;
    bit     held;
    bit     rst_next;

    cycle = edge_count;
    if (cycle > 0) begin
      tick_now = tick_next;
      for (int port = 0; port < PORTS; port++)
        env[port].observe(tick_now, port_outputs(port));

      // pass-through: two CK_ROOT stages
      if (tick_now.live && cycle > e0 + 14) begin
        lt_checked++;
        if (lt_out !== lt_at[(cycle - 1) % 4])
          fail($sformatf("lt_out after edge %0d is not lt_in of edge %0d", cycle, cycle - 1));
      end

      // CK_D4 model of the next edge: the dividers stop three edges after rst_n is sampled low
      held = (cycle + 1 < 4) || !rst_at[(cycle - 2) % 8];
      if (held)
        d4_phase = 3;
      else
        d4_phase = (d4_phase + 1) % 4;
      d4_next = !held && d4_phase == 0;

      // rst_n for the next edge
      rst_next = 1;
      if (rst_force_low) begin
        rst_next = 0;
      end else if (rst_low_left > 0) begin
        rst_next = 0;
        rst_low_left--;
      end else if (rst_request > 0 && !held && (rst_request_phase < 0 || rst_request_phase == d4_phase)) begin
        // low for at least the stated minimum: 17 CK_ROOT cycles, 19 in the 1,250 MHz grade
        rst_next = 0;
        rst_low_left = rst_request - 1;
        if (rst_low_left < (period_ns < 0.85 ? 18 : 16))
          rst_low_left = period_ns < 0.85 ? 18 : 16;
        rst_request = 0;
        for (int port = 0; port < PORTS; port++)
          valid_high_at_r0[port] = pcs_tx_valid[port] === 1'b1;
      end
      rst_n <= rst_next;
      rst_at[(cycle + 1) % 8] = rst_next;
      if (!rst_next && rst_at[cycle % 8]) begin
        r0 = cycle + 1;
        e0 = -1;
      end
      if (rst_next && !rst_at[cycle % 8])
        e0 = cycle + 1;

      tick_next = make_tick(cycle + 1, d4_next);
      live = tick_next.live;
      for (int port = 0; port < PORTS; port++) begin
        in = env[port].drive(tick_next);
        die_flit_data[port] <= in.flit_data;
        die_flit_valid[port] <= in.flit_valid;
        pcs_tx_ready[port] <= in.tx_ready;
        far_ack_word[port] <= in.ack_word;
        far_ack_valid[port] <= in.ack_valid;
      end

      if ((cycle + 1) % lt_change_every == 0)
        lt_at[(cycle + 1) % 4] = {bench_rng.next(), bench_rng.next(), bench_rng.next(), bench_rng.next(), bench_rng.next()};
      else
        lt_at[(cycle + 1) % 4] = lt_at[cycle % 4];
      lt_in <= lt_at[(cycle + 1) % 4];
    end
  end

  // AHB-Lite master
  typedef struct packed {
    bit        write;
    bit [11:0] addr;
    bit [2:0]  size;
    bit [31:0] wdata;
    bit [1:0]  trans;
    bit        sel;
    bit        ready_in;
  } ahb_op_t;

  bit [31:0] shadow_region [PORTS][NUM_VC];
  bit [31:0] shadow_credit_init [PORTS];
  bit [31:0] shadow_link_seq_init [PORTS];
  bit        ahb_checks = 0;
  int unsigned ahb_reads = 0;

  function automatic void shadow_reset();
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        shadow_region[port][vc] = 32'h100 | 32'(vc);
      shadow_credit_init[port] = 32'(SLOTS - NUM_VC);
      shadow_link_seq_init[port] = 32'h0;
    end
  endfunction

  function automatic port_cfg_t shadow_cfg(int port);
    port_cfg_t cfg;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      cfg.base[vc] = shadow_region[port][vc][3:0];
      cfg.size[vc] = shadow_region[port][vc][11:8];
    end
    cfg.credit_init = shadow_credit_init[port][4:0];
    cfg.link_seq_init = shadow_link_seq_init[port][7:0];
    return cfg;
  endfunction

  // what a register read must return; counters and STATUS are checked apart
  function automatic bit [31:0] register_value(bit [11:0] addr, output int kind);
    int block;
    int offset;
    kind = 0;
    block = int'(addr[11:8]);
    offset = int'(addr[7:0]);
    if (block == 0) begin
      if (offset == 'h00)
        return ID_VALUE;
      if (offset == 'h04) begin
        kind = 2;
        return 0;
      end
      if (offset == 'h08)
        return PARAMS_VALUE;
      return 0;
    end
    if (block > PORTS)
      return 0;
    if (offset < 4 * NUM_VC && offset % 4 == 0)
      return shadow_region[block - 1][offset / 4];
    if (offset == 'h20)
      return shadow_credit_init[block - 1];
    if (offset == 'h24)
      return shadow_link_seq_init[block - 1];
    if (offset >= 'h40 && offset <= 'h50 && offset % 4 == 0) begin
      kind = 1;
      return 0;
    end
    return 0;
  endfunction

  function automatic void shadow_write(ahb_op_t op);
    int block;
    int offset;
    if (!(op.sel && op.ready_in && op.trans[1] && op.write && op.size == 3'd2))
      return;
    block = int'(op.addr[11:8]);
    offset = int'(op.addr[7:0]);
    if (block < 1 || block > PORTS)
      return;
    if (offset < 4 * NUM_VC && offset % 4 == 0)
      shadow_region[block - 1][offset / 4] = op.wdata & 32'h0000_0F0F;
    else if (offset == 'h20)
      shadow_credit_init[block - 1] = op.wdata & 32'h0000_001F;
    else if (offset == 'h24)
      shadow_link_seq_init[block - 1] = op.wdata & 32'h0000_00FF;
  endfunction

  function automatic ahb_op_t op_read(bit [11:0] addr, bit [2:0] size = 3'd2);
    ahb_op_t op;
    op.write = 0;
    op.addr = addr;
    op.size = size;
    op.wdata = 0;
    op.trans = 2'b10;
    op.sel = 1;
    op.ready_in = 1;
    return op;
  endfunction

  function automatic ahb_op_t op_write(bit [11:0] addr, bit [31:0] data, bit [2:0] size = 3'd2);
    ahb_op_t op;
    op = op_read(addr, size);
    op.write = 1;
    op.wdata = data;
    return op;
  endfunction

  // runs transfers back to back and returns the read data, with the CK_ROOT edge and the time in
  // the middle of each data phase
  bit [31:0] ahb_data [$];
  longint    ahb_cycle [$];
  real       ahb_time [$];
  bit [31:0] ahb_expect [$];
  int        ahb_kind [$];

  task automatic ahb_run(input ahb_op_t ops [$], input bit skip_first_wait = 0);
    int kind;
    ahb_data.delete();
    ahb_cycle.delete();
    ahb_time.delete();
    ahb_expect.delete();
    ahb_kind.delete();
    for (int index = 0; index <= ops.size(); index++) begin
      if (!(skip_first_wait && index == 0))
        @(negedge hclk);
      if (index > 0) begin
        ahb_expect.push_back(register_value(ops[index - 1].addr, kind));
        ahb_kind.push_back(kind);
        ahb_data.push_back(ahb_hrdata);
        ahb_cycle.push_back(edge_count);
        ahb_time.push_back($realtime);
        shadow_write(ops[index - 1]);
        ahb_hwdata <= ops[index - 1].wdata;
      end
      if (index < ops.size()) begin
        ahb_hsel <= ops[index].sel;
        ahb_haddr <= ops[index].addr;
        ahb_htrans <= ops[index].trans;
        ahb_hwrite <= ops[index].write;
        ahb_hsize <= ops[index].size;
        ahb_hready <= ops[index].ready_in;
        ahb_hburst <= 3'(bench_rng.below(8));
        ahb_hprot <= 4'(bench_rng.below(16));
      end else begin
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
        ahb_haddr <= 12'(bench_rng.below(4096));
        ahb_hready <= 1'b1;
      end
    end
  endtask

  // compares reads with the register model; counters within their copy delay
  task automatic ahb_check(input ahb_op_t ops [$], input bit [3:0] loaded = 4'hF);
    int kind;
    bit [31:0] value;
    for (int index = 0; index < ops.size(); index++) begin
      if (ops[index].write || !(ops[index].sel && ops[index].ready_in && ops[index].trans[1]))
        continue;
      ahb_reads++;
      value = ahb_expect[index];
      kind = ahb_kind[index];
      if ($isunknown(ahb_data[index]))
        fail($sformatf("read of %03h returned unknown bits %h", ops[index].addr, ahb_data[index]));
      else if (kind == 0 && ahb_data[index] != value)
        fail($sformatf("read of %03h returned %08h, expected %08h", ops[index].addr, ahb_data[index], value));
      else if (kind == 2 && ahb_data[index] != {24'h0, 4'h0, loaded})
        fail($sformatf("STATUS read %08h, expected %08h", ahb_data[index], {24'h0, 4'h0, loaded}));
      else if (kind == 1)
        check_counter(ops[index].addr, ahb_data[index], ahb_cycle[index]);
    end
  endtask

  task automatic check_counter(bit [11:0] addr, bit [31:0] value, longint cycle);
    int port;
    int unsigned low;
    int unsigned high;
    string counter;
    port = int'(addr[11:8]) - 1;
    case (addr[7:0])
      8'h40: begin
        counter = "FLITS_IN";
        low = env[port].events_before(env[port].ev_in, cycle - counter_age_cycles);
        high = env[port].events_before(env[port].ev_in, cycle);
      end
      8'h44: begin
        counter = "FLITS_OUT";
        low = env[port].events_before(env[port].ev_out, cycle - counter_age_cycles);
        high = env[port].events_before(env[port].ev_out, cycle);
      end
      8'h48: begin
        counter = "CRC_ERRORS";
        low = env[port].events_before(env[port].ev_crc, cycle - counter_age_cycles);
        high = env[port].events_before(env[port].ev_crc, cycle);
      end
      8'h4C: begin
        counter = "REPLAYS";
        low = env[port].events_before(env[port].ev_replay, cycle - counter_age_cycles);
        high = env[port].events_before(env[port].ev_replay, cycle) +
               env[port].events_before(env[port].ev_replay_maybe, cycle);
      end
      default: begin
        counter = "LINK_ERRORS";
        low = env[port].events_before(env[port].ev_link, cycle - counter_age_cycles);
        high = env[port].events_before(env[port].ev_link, cycle);
      end
    endcase
    if (value < low || value > high)
      fail($sformatf("port %0d %s reads %0d, the bench counts %0d to %0d", port, counter, value, low, high));
  endtask

  task automatic read_counters();
    ahb_op_t ops [$];
    for (int port = 0; port < PORTS; port++)
      for (int offset = 'h40; offset <= 'h50; offset += 4)
        ops.push_back(op_read(12'('h100 * (port + 1) + offset)));
    ahb_run(ops);
    ahb_check(ops);
  endtask

  task automatic read_status(bit [3:0] loaded);
    ahb_op_t ops [$];
    ops.push_back(op_read(12'h004));
    ahb_run(ops);
    ahb_check(ops, loaded);
  endtask

  task automatic read_config_registers();
    ahb_op_t ops [$];
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        ops.push_back(op_read(12'('h100 * (port + 1) + 4 * vc)));
      ops.push_back(op_read(12'('h100 * (port + 1) + 'h20)));
      ops.push_back(op_read(12'('h100 * (port + 1) + 'h24)));
    end
    ahb_run(ops);
    ahb_check(ops);
  endtask

  task automatic program_ports(port_cfg_t cfg [PORTS]);
    ahb_op_t ops [$];
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        ops.push_back(op_write(12'('h100 * (port + 1) + 4 * vc),
                               {4'(bench_rng.below(16)), 16'(bench_rng.below(65536)) & 16'hF0F0, 4'h0, cfg[port].size[vc], 4'h0, cfg[port].base[vc]}
                               | 32'(bench_rng.below(2)) << 31));
      ops.push_back(op_write(12'('h100 * (port + 1) + 'h20), {27'(bench_rng.below(1 << 20)), cfg[port].credit_init}));
      ops.push_back(op_write(12'('h100 * (port + 1) + 'h24), {24'(bench_rng.below(1 << 20)), cfg[port].link_seq_init}));
    end
    ahb_run(ops);
  endtask

  always @(negedge hclk) begin
    if (ahb_checks && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0))
      fail($sformatf("AHB hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
  end

  // reset control
  task automatic wait_cycles(int count);
    repeat (count) @(negedge ck_root);
  endtask

  task automatic rst_pulse(int length, int phase);
    rst_request_phase = phase;
    rst_request = length;
    wait (rst_request == 0);
    wait (e0 >= 0);
  endtask

  // hresetn low for whole HCLK cycles; optionally a transfer sampled on H2, the first edge that takes one
  task automatic hreset_pulse(int cycles, input ahb_op_t first_ops [$]);
    real fall;
    real rise;
    fall = 0.2 + real'(bench_rng.below(20)) * 0.04;
    rise = 1.0 + real'(bench_rng.below(20)) * 0.07;
    @(posedge hclk);
    #(fall);
    hresetn = 1'b0;
    shadow_reset();
    repeat (cycles) @(posedge hclk);
    #(rise);
    hresetn = 1'b1;
    #(HCLK_NS / 2.0 - rise + 0.1);
    @(negedge hclk);
    @(negedge hclk);
    if (first_ops.size() > 0)
      ahb_run(first_ops, 1);
  endtask

  // configuration that each port fetches at the end of this reset
  task automatic expect_fetch();
    for (int port = 0; port < PORTS; port++)
      env[port].cfg_next = shadow_cfg(port);
  endtask

  task automatic wait_ready(int limit = 600);
    longint start;
    bit done;
    start = edge_count;
    done = 0;
    while (!done) begin
      @(negedge ck_root);
      done = live;
      for (int port = 0; port < PORTS; port++)
        if (env[port].init_phase || !env[port].ready_seen)
          done = 0;
      if (edge_count > start + limit) begin
        fail("ports did not become ready after reset");
        done = 1;
      end
    end
  endtask

  task automatic power_up();
    ahb_op_t ops [$];
    shadow_reset();
    clocks_on = 1;
    repeat (4) @(posedge hclk);
    ops.push_back(op_read(12'h008));
    ops.push_back(op_read(12'h000));
    ops.push_back(op_read(12'h004));
    @(posedge hclk);
    #(HCLK_NS / 2.0 - 0.3);
    hresetn = 1'b1;
    ahb_checks = 1;
    #(0.4);
    @(negedge hclk);
    @(negedge hclk);
    ahb_run(ops, 1);
    ahb_check(ops, 4'h0);
  endtask

  task automatic release_rst();
    expect_fetch();
    rst_force_low = 0;
    wait (e0 >= 0);
  endtask

  // traffic settings
  task automatic traffic_all(bit on, int unsigned rt);
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        env[port].endless[vc] = 1;
      env[port].rt = rt;
      env[port].traffic_on = on;
    end
  endtask

  task automatic quiet_errors();
    for (int port = 0; port < PORTS; port++) begin
      env[port].corrupt_pm = 0;
      env[port].far_nak_pm = 0;
      env[port].bad_check_pm = 0;
      env[port].stale_pm = 0;
      env[port].ack_hold = 0;
      env[port].ready_pm = 1000;
      env[port].stall_pm = 0;
      env[port].react_flits = 0;
    end
  endtask

  task automatic drain(int limit = 3000);
    longint start;
    bit done;
    quiet_errors();
    for (int port = 0; port < PORTS; port++)
      env[port].traffic_on = 0;
    start = edge_count;
    done = 0;
    while (!done) begin
      @(negedge ck_root);
      done = 1;
      for (int port = 0; port < PORTS; port++)
        if (!env[port].quiescent())
          done = 0;
      if (edge_count > start + limit) begin
        done = 1;
      end
    end
    for (int port = 0; port < PORTS; port++)
      env[port].final_checks();
    // counters reach the register block by handshake
    wait_cycles(counter_age_cycles + 10);
  endtask

  function automatic real slowest_port();
    real worst;
    worst = 0.0;
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d flits in window, %0.2f CK_ROOT cycles per flit", port,
               env[port].window_flits, env[port].window_cycles_per_flit());
      if (env[port].window_cycles_per_flit() > worst)
        worst = env[port].window_cycles_per_flit();
    end
    return worst;
  endfunction

  task automatic measure(int warmup, int length);
    longint start;
    start = edge_count;
    for (int port = 0; port < PORTS; port++)
      env[port].open_window(start + warmup, start + warmup + length);
    wait_cycles(warmup + length + 16);
  endtask

  // run endings
  task automatic end_run();
    $display("run %s seed %0d: %0d CK_ROOT edges, %0d register reads, %0d pass-through checks",
             test_name, seed, edge_count, ahb_reads, lt_checked);
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: %0d flits in, %0d out, %0d CRC errors, %0d replays, %0d link errors",
               port, env[port].flits_in, env[port].flits_out, env[port].crc_errors,
               env[port].replays, env[port].link_errors);
    if (error_count > 0) begin
      $display("BENCH FAIL %0d errors", error_count);
      $fatal(1, "bench failed");
    end
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    longint limit_ns;
    if ($value$plusargs("timeout_us=%d", timeout_us))
      ;
    wait (clocks_on);
    limit_ns = longint'(timeout_us) * 1000;
    #(real'(limit_ns));
    fail($sformatf("watchdog: run still going after %0d us", timeout_us));
    end_run();
  end

  // check value: the table form against the bit-serial form and the stored vectors
  bit [FLIT_W-1:0] crc_vectors [0:65];

  task automatic crc_self_check();
    bit [FLIT_W-1:0] flit;
    for (int count = 0; count < 4; count++) begin
      for (int word = 0; word < FLIT_W / 64; word++)
        flit[64*word +: 64] = bench_rng.next();
      if (flit_crc(flit) != flit_crc_serial(flit))
        fail("bench CRC table and bit-serial forms disagree");
    end
    for (int index = 0; index < 66; index++)
      crc_vectors[index] = '0;
    $readmemh("tests/cases/crc_vectors.hex", crc_vectors);
    for (int index = 0; index < 66; index++)
      if (!crc_good(crc_vectors[index]))
        fail($sformatf("CRC vector %0d does not check", index));
  endtask

  function automatic port_cfg_t make_cfg(int base0, int size0, int base1, int size1, int base2, int size2,
                                         int base3, int size3, int credit_init, int link_seq_init);
    port_cfg_t cfg;
    int bases [4];
    int sizes [4];
    bases = '{base0, base1, base2, base3};
    sizes = '{size0, size1, size2, size3};
    cfg = default_cfg();
    for (int vc = 0; vc < NUM_VC && vc < 4; vc++) begin
      cfg.base[vc] = 4'(bases[vc]);
      cfg.size[vc] = 4'(sizes[vc]);
    end
    cfg.credit_init = 5'(credit_init);
    cfg.link_seq_init = 8'(link_seq_init);
    return cfg;
  endfunction

  // overlapping regions, a size of 0, a region past slot 15, CREDIT_INIT above and below the shared slots.
  // port 0 has a channel 0 region across slot 8 and four slots of channel 3 below slot 10, so the
  // region bounds and slot counts are seen in its initial credits
  function automatic void programmed_a(output port_cfg_t cfg [PORTS]);
    cfg[0] = make_cfg(6, 4, 4, 0, 5, 1, 0, 7, 20, 'hF0);
    cfg[1] = make_cfg(14, 5, 0, 1, 1, 1, 2, 2, 3, 'h80);
    cfg[2] = make_cfg(0, 1, 1, 1, 2, 1, 3, 1, 0, 'h01);
    cfg[3] = make_cfg(3, 2, 9, 1, 10, 0, 11, 4, 31, 'hFF);
  endfunction

  // a size of 0 on channel 0 of port 0 and on every channel of port 3
  function automatic void programmed_b(output port_cfg_t cfg [PORTS]);
    cfg[0] = make_cfg(8, 0, 10, 2, 12, 2, 14, 2, 8, 'h7E);
    cfg[1] = make_cfg(0, 1, 1, 1, 2, 1, 3, 1, 12, 'hFE);
    cfg[2] = make_cfg(15, 1, 14, 1, 13, 1, 12, 1, 5, 'h33);
    cfg[3] = make_cfg(0, 0, 1, 0, 2, 0, 3, 0, 1, 'h00);
  endfunction

  task automatic report_figure(string name, real value);
    $display("FIGURE %s %0.2f", name, value);
  endtask

  function automatic int ack_credit_worst(output int words);
    int worst;
    worst = 0;
    words = 0;
    for (int port = 0; port < PORTS; port++) begin
      words += env[port].ack_credit_words;
      if (env[port].ack_credit_max > worst)
        worst = env[port].ack_credit_max;
    end
    return worst;
  endfunction

  // all ports, all channels, full rate
  task automatic test_workload();
    real worst;
    int words;
    int ack_credit;
    power_up();
    release_rst();
    wait_ready();
    lt_change_every = 16;
    traffic_all(1, round_trip);
    $display("FIGURE window_start_ns %0.1f", $realtime + 800.0 * period_ns);
    measure(800, 3200);
    $display("FIGURE window_end_ns %0.1f", $realtime);
    read_counters();
    drain();
    read_counters();
    read_status(4'hF);
    worst = slowest_port();
    report_figure("flit_cycles", worst);
    ack_credit = ack_credit_worst(words);
    if (words == 0)
      fail("no acknowledgement word was measured for ack_credit_cycles");
    $display("FIGURE ack_credit_cycles %0d", ack_credit);
    if (worst > 16.0)
      fail($sformatf("flit_cycles %0.2f is above 16", worst));
    if (ack_credit > ACK_CREDIT_MAX)
      fail($sformatf("ack_credit_cycles %0d is above %0d", ack_credit, ACK_CREDIT_MAX));
  endtask

  // one channel a port at full rate, then one channel filling the shared pool beside a slow one
  task automatic test_single_vc();
    real worst;
    int slow [PORTS];
    int unsigned slow_sent [PORTS];
    bit shared_empty [PORTS];
    power_up();
    release_rst();
    wait_ready();
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        env[port].endless[vc] = vc == port % NUM_VC;
      env[port].rt = round_trip;
      env[port].traffic_on = 1;
    end
    measure(800, 2400);
    worst = slowest_port();
    report_figure("single_vc_flit_cycles", worst);
    if (worst > 16.0)
      fail($sformatf("single-channel flit_cycles %0.2f is above 16", worst));

    // reserved slot of a slow channel while another channel holds every shared credit; the
    // longer round trip makes sure that the busy channel runs out of credits
    for (int port = 0; port < PORTS; port++) begin
      env[port].rt = round_trip + 120;
      slow[port] = (port + 1) % NUM_VC;
      slow_sent[port] = env[port].vc_sent[slow[port]];
      env[port].vc_wait_max[slow[port]] = 0;
      shared_empty[port] = 0;
    end
    // one flit per credit loop, so its reserved credit is always back in time
    for (int round = 0; round < 6; round++) begin
      for (int port = 0; port < PORTS; port++)
        env[port].add_backlog(slow[port], 1, edge_count);
      repeat (round_trip + 270) begin
        @(negedge ck_root);
        for (int port = 0; port < PORTS; port++)
          if (env[port].shared_held == 0)
            shared_empty[port] = 1;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      if (env[port].vc_sent[slow[port]] - slow_sent[port] != 6)
        fail($sformatf("port %0d: slow channel sent %0d of 6 flits", port,
                       env[port].vc_sent[slow[port]] - slow_sent[port]));
      if (env[port].vc_wait_max[slow[port]] > 24)
        fail($sformatf("port %0d: slow channel waited %0d cycles for its reserved credit", port,
                       env[port].vc_wait_max[slow[port]]));
      if (!shared_empty[port])
        fail($sformatf("port %0d: the busy channel never held every shared credit", port));
    end
    drain();
    read_counters();
  endtask

  // the round trip is too long for full rate, so the rate must fall
  task automatic test_long_rt();
    real worst;
    power_up();
    release_rst();
    wait_ready();
    traffic_all(1, round_trip);
    measure(800, 2400);
    worst = slowest_port();
    report_figure("long_rt_flit_cycles", worst);
    if (worst <= 16.0)
      fail($sformatf("flit_cycles %0.2f did not rise above 16 at round trip %0d", worst, round_trip));
    drain();
    read_counters();
  endtask

  task automatic die_scenario(int port, int scenario);
    plan_t step;
    step.gap = 0;
    step.corrupt = CORRUPT_NONE;
    step.value = -1;
    case (scenario)
      // bad CRC alone
      0: begin
        step.gap = 12;
        step.corrupt = CORRUPT_PAYLOAD;
        env[port].plan.push_back(step);
        step.corrupt = CORRUPT_NONE;
        env[port].plan.push_back(step);
      end
      // bad CRC back to back: the second is dropped and asks again from the same number
      1: begin
        step.corrupt = CORRUPT_PAYLOAD;
        env[port].plan.push_back(step);
        env[port].plan.push_back(step);
      end
      // a bad flit while dropping: the adapter reacts two flits late, the second of them bad
      2: begin
        env[port].react_flits = 2;
        step.corrupt = CORRUPT_PAYLOAD;
        env[port].plan.push_back(step);
        step.corrupt = CORRUPT_NONE;
        env[port].plan.push_back(step);
        step.corrupt = CORRUPT_PAYLOAD;
        env[port].plan.push_back(step);
      end
      // corrupted resend whose SEQ reads as another number
      3: begin
        step.corrupt = CORRUPT_PAYLOAD;
        env[port].plan.push_back(step);
        step.corrupt = CORRUPT_NONE;
        env[port].plan.push_back(step);
        step.corrupt = CORRUPT_SEQ;
        env[port].plan.push_back(step);
      end
      // two resends from the same number
      4: begin
        env[port].duplicate_resend = 1;
        step.corrupt = CORRUPT_PAYLOAD;
        env[port].plan.push_back(step);
      end
      // bad flits whose headers claim another kind and another channel's reserved slot
      6: begin
        step.corrupt = CORRUPT_SHARED;
        env[port].plan.push_back(step);
        step.corrupt = CORRUPT_VC;
        env[port].plan.push_back(step);
      end
      // corrupted CRC field on the resend
      default: begin
        step.corrupt = CORRUPT_PAYLOAD;
        env[port].plan.push_back(step);
        step.corrupt = CORRUPT_NONE;
        env[port].plan.push_back(step);
        step.corrupt = CORRUPT_CRC;
        env[port].plan.push_back(step);
      end
    endcase
  endtask

  // headers behind a flit that failed with a slot
  localparam int GAP_CLAIM = 0;
  localparam int GAP_COPY = 1;
  localparam int GAP_COPY_SHARED = 2;

  typedef struct packed {
    int kind;
    int distance;
    int align;
  } gap_case_t;

  function automatic gap_case_t gap_case(int kind, int distance, int align = ALIGN_ANY);
    gap_case_t chosen;
    chosen.kind = kind;
    chosen.distance = distance;
    chosen.align = align;
    return chosen;
  endfunction

  // retry requests and new flits on the far link before the resend, as the interface gives them.
  // a header 1 to 3 edges behind the failed flit's last beat is early, and at 4 edges the failed
  // flit's slot is still held when that beat was taken on a CK_D2 edge
  function automatic void gap_outcome(gap_case_t chosen, output int retries, output int links);
    bit early;
    bit slot_free;
    early = chosen.distance <= 3;
    slot_free = chosen.distance >= 5 || (chosen.distance == 4 && chosen.align == ALIGN_BETWEEN);
    case (chosen.kind)
      GAP_CLAIM: begin
        retries = early ? 2 : 1;
        links = 0;
      end
      GAP_COPY: begin
        retries = (!early && !slot_free) ? 2 : 1;
        links = (!early && slot_free) ? 1 : 0;
      end
      default: begin
        retries = 1;
        links = early ? 1 : 2;
      end
    endcase
  endfunction

  function automatic string gap_name(gap_case_t chosen);
    string kinds [3];
    string align;
    kinds = '{"new flit behind a bad header", "copy in a one-slot region", "copy in a shared slot"};
    align = (chosen.align == ALIGN_D2_EDGE) ? ", last beat on CK_D2" : ((chosen.align == ALIGN_BETWEEN) ? ", last beat between CK_D2 edges" : "");
    return $sformatf("%s %0d edges behind a failed flit%s", kinds[chosen.kind], chosen.distance, align);
  endfunction

  task automatic wait_quiet(int limit = 1500);
    int waited;
    bit done;
    waited = 0;
    done = 0;
    while (!done && waited < limit) begin
      @(negedge ck_root);
      waited++;
      done = 1;
      for (int port = 0; port < PORTS; port++)
        if (!env[port].quiescent())
          done = 0;
    end
    if (!done)
      fail("ports did not go quiet between directed cases");
  endtask

  // GAP_CLAIM: a channel 2 flit whose bad header takes channel 0's only slot, then a new channel 0
  // flit. GAP_COPY: a bad flit in channel 1's only slot, then a good copy of it. GAP_COPY_SHARED:
  // the same in a shared slot, behind a channel 1 flit that spent the reserved credit. the die
  // resends 150 cycles after the retry request, so a copy that was committed reaches the far
  // side first
  task automatic gap_cases(gap_case_t cases [$]);
    gap_case_t chosen [PORTS];
    bit        active [PORTS];
    bit        checked [PORTS];
    int        retry_index [PORTS];
    int        bad_index [PORTS];
    longint    new_before [PORTS];
    int        retries;
    int        links;
    int        index;
    int        waited;
    longint    last_beat;
    longint    retry_edge;
    bit        done;

    for (int round = 0; round * PORTS < cases.size(); round++) begin
      wait_quiet();
      for (int port = 0; port < PORTS; port++) begin
        index = round * PORTS + port;
        active[port] = index < cases.size();
        checked[port] = 0;
        if (!active[port])
          continue;
        chosen[port] = cases[index];
        retry_index[port] = env[port].retry_cycles.size();
        bad_index[port] = env[port].bad_end_cycles.size();
        new_before[port] = env[port].next_new;
        env[port].resend_delay = 150;
        case (chosen[port].kind)
          GAP_CLAIM: begin
            env[port].round_robin = 2;
            env[port].plan.push_back(plan_step(0, CORRUPT_VC, 0, 0, chosen[port].align));
            env[port].plan.push_back(plan_step(chosen[port].distance - 1, CORRUPT_NONE));
            env[port].add_backlog(2, 1, edge_count);
            env[port].add_backlog(0, 1, edge_count);
          end
          GAP_COPY: begin
            env[port].plan.push_back(plan_step(0, CORRUPT_PAYLOAD, -1, 0, chosen[port].align));
            env[port].plan.push_back(plan_step(chosen[port].distance - 1, CORRUPT_NONE, -1, 1));
            env[port].add_backlog(1, 1, edge_count);
          end
          default: begin
            env[port].plan.push_back(plan_step(0, CORRUPT_NONE));
            env[port].plan.push_back(plan_step(0, CORRUPT_PAYLOAD, -1, 0, chosen[port].align));
            env[port].plan.push_back(plan_step(chosen[port].distance - 1, CORRUPT_NONE, -1, 1));
            env[port].add_backlog(1, 2, edge_count);
          end
        endcase
      end

      // judge each port 130 cycles after its first retry request, before the die resends
      waited = 0;
      done = 0;
      while (!done) begin
        @(negedge ck_root);
        waited++;
        done = 1;
        for (int port = 0; port < PORTS; port++) begin
          if (!active[port] || checked[port])
            continue;
          done = 0;
          if (env[port].retry_cycles.size() > retry_index[port] &&
              edge_count >= env[port].retry_cycles[retry_index[port]] + 130) begin
            checked[port] = 1;
            gap_outcome(chosen[port], retries, links);
            expect_count(port, $sformatf("retry requests for a %s", gap_name(chosen[port])),
                         env[port].retry_cycles.size() - retry_index[port], retries);
            expect_count(port, $sformatf("new flits on the far link before the resend, %s", gap_name(chosen[port])),
                         int'(env[port].next_new - new_before[port]), links);
            if (env[port].bad_end_cycles.size() > bad_index[port]) begin
              last_beat = env[port].bad_end_cycles[bad_index[port]];
              retry_edge = env[port].retry_cycles[retry_index[port]];
              if (retry_edge > last_beat + 4)
                fail($sformatf("port %0d: retry request on edge %0d, %0d edges after the last beat of the bad flit",
                               port, retry_edge, retry_edge - last_beat));
            end
          end else if (waited > 400) begin
            checked[port] = 1;
            fail($sformatf("port %0d: no retry request for a %s", port, gap_name(chosen[port])));
          end
        end
      end
    end
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      env[port].resend_delay = 0;
  endtask

  // PCS ready is held low while a shared flit fails, so committed flits wait unread in the shared
  // slots below its own, and a slot released with it would go to the resend. on odd ports the
  // first resend fails too. the far side then loses the first flit after the stall, so the replay
  // reads every slot again
  task automatic stalled_cases();
    int retry_index [PORTS];
    int replays_before [PORTS];
    int failed_at;
    int waited;
    bit done;

    wait_quiet();
    for (int port = 0; port < PORTS; port++) begin
      retry_index[port] = env[port].retry_cycles.size();
      replays_before[port] = env[port].replays;
      env[port].ready_pm = 0;
      failed_at = NUM_VC + 3 + 2 * port;
      for (int index = 0; index < failed_at; index++)
        env[port].plan.push_back(plan_step(0, CORRUPT_NONE));
      env[port].plan.push_back(plan_step(0, CORRUPT_PAYLOAD));
      if (port % 2 == 1) begin
        env[port].plan.push_back(plan_step(0, CORRUPT_NONE));
        env[port].plan.push_back(plan_step(0, CORRUPT_CRC));
      end
      for (int vc = 0; vc < NUM_VC; vc++)
        env[port].add_backlog(vc, SLOTS / NUM_VC + int'(vc < SLOTS % NUM_VC), edge_count);
    end

    // stall until every slot holds a committed flit
    waited = 0;
    done = 0;
    while (!done && waited < 1500) begin
      @(negedge ck_root);
      waited++;
      done = 1;
      for (int port = 0; port < PORTS; port++)
        if (env[port].commit_data.size() < SLOTS || env[port].cur_active || env[port].plan.size() > 0)
          done = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      expect_count(port, "committed flits waiting behind the stalled PCS", env[port].commit_data.size(), SLOTS);
      expect_count(port, "retry requests for a flit failed behind the stalled PCS",
                   env[port].retry_cycles.size() - retry_index[port], 1 + port % 2);
      env[port].ready_pm = 1000;
      env[port].nak_next_new_flit = 1;
    end
    wait_quiet(3000);
    for (int port = 0; port < PORTS; port++)
      expect_count(port, "replays after the stalled PCS", env[port].replays - replays_before[port], 1);
  endtask

  // second errors during a die-side retry, then random errors and gaps
  task automatic test_die_errors();
    gap_case_t cases [$];
    power_up();

    // a good flit, a bad channel 2 flit whose header claims channel 0's reserved slot, and a
    // good channel 0 flit, back to back: the last finds no slot and must ask for a retry too
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        env[port].endless[vc] = 0;
      env[port].rt = round_trip;
      env[port].plan.push_back(plan_step(0, CORRUPT_NONE));
      env[port].plan.push_back(plan_step(0, CORRUPT_VC, 0));
      env[port].add_backlog(1, 1, 0);
      env[port].add_backlog(2, 1, 0);
      env[port].add_backlog(0, 1, 0);
    end
    release_rst();
    wait_ready();
    for (int port = 0; port < PORTS; port++) begin
      env[port].round_robin = 1;
      env[port].traffic_on = 1;
    end
    wait_cycles(200);
    for (int port = 0; port < PORTS; port++)
      expect_count(port, "retry requests for a flit without a slot", env[port].retries_seen, 2);

    // every header distance from 1 to 6 edges behind a flit that failed with a slot
    for (int distance = 2; distance <= 6; distance++)
      cases.push_back(gap_case(GAP_CLAIM, distance));
    cases.push_back(gap_case(GAP_COPY, 1));
    cases.push_back(gap_case(GAP_COPY, 2));
    cases.push_back(gap_case(GAP_COPY, 3));
    cases.push_back(gap_case(GAP_COPY, 4, ALIGN_D2_EDGE));
    cases.push_back(gap_case(GAP_COPY, 4, ALIGN_BETWEEN));
    cases.push_back(gap_case(GAP_COPY, 5, ALIGN_D2_EDGE));
    cases.push_back(gap_case(GAP_COPY, 6, ALIGN_D2_EDGE));
    cases.push_back(gap_case(GAP_COPY_SHARED, 3));
    cases.push_back(gap_case(GAP_COPY_SHARED, 4, ALIGN_D2_EDGE));
    cases.push_back(gap_case(GAP_COPY_SHARED, 4, ALIGN_BETWEEN));
    cases.push_back(gap_case(GAP_COPY_SHARED, 6));
    gap_cases(cases);
    stalled_cases();

    traffic_all(1, round_trip);
    wait_cycles(300);
    for (int scenario = 0; scenario < 7; scenario++) begin
      for (int port = 0; port < PORTS; port++)
        die_scenario(port, (scenario + port) % 7);
      wait_cycles(450);
      for (int port = 0; port < PORTS; port++) begin
        env[port].react_flits = 0;
        env[port].duplicate_resend = 0;
      end
    end
    for (int port = 0; port < PORTS; port++) begin
      env[port].corrupt_pm = 25;
      env[port].beat_gap_pm = 60;
      env[port].flit_gap_pm = 300;
      env[port].flit_gap_max = 9;
      env[port].stall_pm = 12;
      env[port].stall_max = 40;
      env[port].far_nak_pm = 10;
    end
    wait_cycles(2000);
    read_counters();
    drain();
    read_counters();
    for (int port = 0; port < PORTS; port++)
      if (env[port].crc_errors < 12)
        fail($sformatf("port %0d saw only %0d bad flits", port, env[port].crc_errors));
  endtask

  function automatic bit [64:0] word_entry(bit ack, longint ack_seq, bit nak, longint nak_seq, bit break_check);
    bit [63:0] word;
    word = make_word(ack, 8'(ack_seq), nak, 8'(nak_seq), 8'h00, 8'h00);
    if (break_check)
      word[40] = ~word[40];
    return {1'b1, word};
  endfunction

  task automatic wait_outstanding(int port, int count, int limit = 800);
    int waited;
    waited = 0;
    while (env[port].rx_want - env[port].head < count && waited < limit) begin
      @(negedge ck_root);
      waited++;
    end
  endtask

  task automatic start_word_case(int kind);
    int unsigned credits_before [PORTS];
    longint      head_before [PORTS];
    int          waited;
    bit          done;
    string       label;
    label = (kind == START_ACK) ? "ACK" : "NAK";

    // far side silent until some flits are outstanding and every freed credit is back
    for (int port = 0; port < PORTS; port++)
      env[port].ack_hold = 1;
    for (int port = 0; port < PORTS; port++) begin
      waited = 0;
      while ((env[port].owed.size() > 0 || env[port].rx_want - env[port].head < 3) && waited < 800) begin
        @(negedge ck_root);
        waited++;
      end
      credits_before[port] = env[port].credits_returned.size();
      head_before[port] = env[port].head;
      env[port].start_word_cycle = -1;
      env[port].start_word_hit = 0;
      env[port].start_word = kind;
    end

    waited = 0;
    done = 0;
    while (!done && waited < 400) begin
      @(negedge ck_root);
      waited++;
      done = 1;
      for (int port = 0; port < PORTS; port++)
        if (env[port].start_word_cycle < 0)
          done = 0;
    end
    wait_cycles(80);

    for (int port = 0; port < PORTS; port++) begin
      env[port].ack_hold = 0;
      if (!env[port].start_word_hit) begin
        fail($sformatf("port %0d: the %s word did not meet beat 0 of a new flit", port, label));
        env[port].start_word = START_NONE;
        continue;
      end
      if (kind == START_ACK)
        expect_count(port, "credits after an ACK of the flit starting on its edge",
                     env[port].credits_returned.size() - credits_before[port], 0);
      else
        expect_count(port, "credits after a NAK of the flit starting on its edge",
                     env[port].credits_returned.size() - credits_before[port],
                     int'(env[port].start_word_link - head_before[port]));
    end
  endtask

  // PCS ready is held low from before a NAK, so the replay copy of the flit that it names cannot
  // leave, and the far side then acknowledges that flit. the die spends the credit at once on a
  // flit of the same channel, which can only take that flit's slot, so a credit returned before
  // the read has ended shows as a changed copy. the two rounds give the flit's number all four
  // values of its low two bits across the ports
  task automatic stalled_replay_ack();
    int     vc [PORTS];
    longint flit_link [PORTS];
    bit     spent [PORTS];
    int     waited;
    bit     done;

    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < NUM_VC; channel++)
        env[port].endless[channel] = 0;
    for (int round = 0; round < 2; round++) begin
      // padding flits set the number of the flit to acknowledge
      wait_quiet();
      for (int port = 0; port < PORTS; port++)
        env[port].add_backlog(0, int'((longint'(port + 2 * round) - env[port].next_new) & 3), edge_count);
      wait_quiet();

      for (int port = 0; port < PORTS; port++) begin
        vc[port] = (port + round) % NUM_VC;
        flit_link[port] = env[port].next_new;
        spent[port] = 0;
        env[port].ack_hold = 1;
        env[port].add_backlog(vc[port], 2, edge_count);
      end
      waited = 0;
      done = 0;
      while (!done && waited < 800) begin
        @(negedge ck_root);
        waited++;
        done = 1;
        for (int port = 0; port < PORTS; port++)
          if (env[port].next_new < flit_link[port] + 2 || env[port].commit_data.size() > 0 ||
              env[port].rx_beat != 0 || env[port].tx_valid_last)
            done = 0;
      end
      if (!done)
        fail("the flits to replay behind the stalled PCS did not all reach the far side");

      for (int port = 0; port < PORTS; port++) begin
        env[port].ready_pm = 0;
        env[port].word_plan.push_back(word_entry(0, 0, 1, flit_link[port], 0));
      end
      wait_cycles(40);
      for (int port = 0; port < PORTS; port++)
        env[port].word_plan.push_back(word_entry(1, flit_link[port], 0, 0, 0));
      repeat (300) begin
        @(negedge ck_root);
        for (int port = 0; port < PORTS; port++) begin
          if (!spent[port] && env[port].reserved_held[vc[port]] > 0) begin
            spent[port] = 1;
            env[port].add_backlog(vc[port], 1, edge_count);
          end
        end
      end
      for (int port = 0; port < PORTS; port++) begin
        env[port].ready_pm = 1000;
        env[port].ack_hold = 0;
        if (!spent[port])
          env[port].add_backlog(vc[port], 1, edge_count);
      end
    end
    wait_quiet();
    for (int port = 0; port < PORTS; port++)
      for (int channel = 0; channel < NUM_VC; channel++)
        env[port].endless[channel] = 1;
  endtask

  // replays, acknowledgements during them, stale numbers and broken words
  task automatic test_far_errors();
    power_up();
    release_rst();
    wait_ready();
    traffic_all(1, 120);
    wait_cycles(400);

    // NAK in mid-flow: the far side loses the next flit
    for (int port = 0; port < PORTS; port++)
      env[port].nak_next_new_flit = 1;
    wait_cycles(500);

    // ACK during a replay covers flits that wait to be resent
    for (int port = 0; port < PORTS; port++) begin
      wait_outstanding(port, 4);
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].head + 1, 0));
      env[port].word_plan.push_back(65'h0);
      env[port].word_plan.push_back(word_entry(1, env[port].rx_want - 1, 0, 0, 0));
    end
    wait_cycles(400);

    // stale numbers are ignored
    for (int port = 0; port < PORTS; port++) begin
      env[port].word_plan.push_back(word_entry(1, env[port].head - 2, 0, 0, 0));
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].head - 3, 0));
      env[port].word_plan.push_back(word_entry(1, env[port].next_new + 50, 0, 0, 0));
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].next_new + 60, 0));
      env[port].word_plan.push_back(word_entry(1, env[port].next_new + 3, 0, 0, 0));
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].next_new + 4, 0));
    end
    wait_cycles(300);

    // a bad CHECK word is discarded even when it carries a live ACK or NAK
    for (int port = 0; port < PORTS; port++) begin
      wait_outstanding(port, 3);
      env[port].word_plan.push_back(word_entry(1, env[port].rx_want - 1, 0, 0, 1));
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].head, 1));
    end
    wait_cycles(300);

    // ACK and NAK together: NAK alone acts
    for (int port = 0; port < PORTS; port++) begin
      wait_outstanding(port, 3);
      env[port].word_plan.push_back(word_entry(1, env[port].rx_want - 1, 1, env[port].head + 1, 0));
    end
    wait_cycles(400);

    // the same NAK twice, then a later NAK during the replay
    for (int port = 0; port < PORTS; port++) begin
      wait_outstanding(port, 3);
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].head + 1, 0));
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].head + 1, 0));
    end
    wait_cycles(400);
    for (int port = 0; port < PORTS; port++) begin
      wait_outstanding(port, 5);
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].head + 1, 0));
      env[port].word_plan.push_back(65'h0);
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].head + 3, 0));
    end
    wait_cycles(400);

    // NAK naming the next new number on an idle link acknowledges everything and replays nothing
    for (int port = 0; port < PORTS; port++) begin
      env[port].ack_hold = 1;
      env[port].traffic_on = 0;
    end
    for (int port = 0; port < PORTS; port++) begin
      int waited;
      waited = 0;
      while ((env[port].commit_data.size() > 0 || env[port].cur_active || env[port].rx_beat != 0 ||
              env[port].send_seq < env[port].next_seq || env[port].rx_want != env[port].next_new) && waited < 1500) begin
        @(negedge ck_root);
        waited++;
      end
      if (env[port].head == env[port].next_new)
        fail($sformatf("port %0d: nothing outstanding for the NAK of the next new number", port));
      env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].next_new, 0));
    end
    wait_cycles(60);
    for (int port = 0; port < PORTS; port++) begin
      if (env[port].head != env[port].next_new)
        fail($sformatf("port %0d: NAK of the next new number left flits outstanding", port));
      env[port].ack_hold = 0;
      env[port].traffic_on = 1;
    end
    wait_cycles(300);

    // an ACK, then a NAK, sampled on the edge that takes beat 0 of the first copy of the flit that
    // they name. that flit is not yet outstanding, so the ACK is ignored, and the NAK acknowledges
    // every older flit and replays nothing
    for (int kind = START_ACK; kind <= START_NAK; kind++)
      start_word_case(kind);
    stalled_replay_ack();

    // random far-side trouble, with ACK and NAK numbers just beyond the flits sent. these name no
    // outstanding flit, and are spread so that every bit of the next new number is seen 0 and 1
    for (int port = 0; port < PORTS; port++) begin
      env[port].bad_check_pm = 20;
      env[port].stale_pm = 20;
      env[port].far_nak_pm = 15;
      env[port].reserved_noise = 1;
      env[port].rt_jitter = 40;
    end
    for (int step = 0; step < 10; step++) begin
      for (int port = 0; port < PORTS; port++) begin
        env[port].word_plan.push_back(word_entry(1, env[port].next_new + 3 + longint'(step), 0, 0, 0));
        env[port].word_plan.push_back(word_entry(0, 0, 1, env[port].next_new + 3 + longint'(2 * step), 0));
      end
      wait_cycles(250);
    end
    read_counters();
    drain();
    read_counters();
    for (int port = 0; port < PORTS; port++)
      if (env[port].replays < 8)
        fail($sformatf("port %0d acted on only %0d NAK words", port, env[port].replays));
  endtask

  // random PCS ready with gaps and jitter
  task automatic test_backpressure();
    int unsigned ready [PORTS];
    ready = '{300, 600, 850, 950};
    power_up();
    release_rst();
    wait_ready();
    traffic_all(1, 150);
    for (int port = 0; port < PORTS; port++) begin
      env[port].ready_pm = ready[port];
      env[port].beat_gap_pm = 30;
      env[port].flit_gap_pm = 100;
      env[port].flit_gap_max = 12;
      env[port].rt_jitter = 30;
      env[port].corrupt_pm = 8;
      env[port].far_nak_pm = 8;
    end
    wait_cycles(3500);
    read_counters();
    drain();
    read_counters();
  endtask

  function automatic int unsigned counter_count(int port, int which);
    case (which)
      0: return env[port].flits_in;
      1: return env[port].flits_out;
      2: return env[port].crc_errors;
      3: return env[port].replays;
      default: return env[port].link_errors;
    endcase
  endfunction

  // STATUS and counter reads of a stream that runs across a reset by rst_n. the interface gives
  // their times from the fourth CK_ROOT edge after rst_n is sampled low, and a read's time is the
  // middle of its data phase
  task automatic check_reads_across_rst(ahb_op_t ops [$], int unsigned counts_before [PORTS][5], bit need_windows = 1);
    real age;
    bit loaded;
    int port;
    int which;
    int status_window;
    int counter_window;
    bit [31:0] value;
    loaded = 0;
    status_window = 0;
    counter_window = 0;
    for (int index = 0; index < ops.size(); index++) begin
      if (ops[index].write)
        continue;
      ahb_reads++;
      value = ahb_data[index];
      age = ahb_time[index] - fourth_edge_ns;
      if ($isunknown(value)) begin
        fail($sformatf("read of %03h returned unknown bits %h", ops[index].addr, value));
        continue;
      end

      // CFG_LOADED 0 from 3 HCLK cycles on, until the fetch after rst_n sets it for good
      if (ops[index].addr == 12'h004) begin
        if (value[31:4] != 0 || (value[3:0] != 4'h0 && value[3:0] != 4'hF))
          fail($sformatf("STATUS read %08h around rst_n", value));
        else if (ahb_cycle[index] > r0 + 4 && age >= 3.0 * HCLK_NS) begin
          if (ahb_time[index] < e11_ns)
            status_window++;
          if (value[3:0] == 4'hF && ahb_time[index] < e11_ns)
            fail($sformatf("STATUS reads CFG_LOADED 1 at %0.1f ns after the fourth edge of rst_n, before E11", age));
          else if (value[3:0] == 4'hF)
            loaded = 1;
          else if (loaded)
            fail($sformatf("CFG_LOADED read 0 again at %0.1f ns after the fourth edge of rst_n", age));
        end
        continue;
      end

      // counters cleared from 9 HCLK cycles on, and possibly still old before
      port = int'(ops[index].addr[11:8]) - 1;
      which = (int'(ops[index].addr[7:0]) - 'h40) / 4;
      if (ahb_cycle[index] <= r0 + 4) begin
        if (value != counts_before[port][which])
          fail($sformatf("port %0d counter %03h reads %0d before rst_n acts, the bench counts %0d", port,
                         ops[index].addr, value, counts_before[port][which]));
      end else if (age >= 9.0 * HCLK_NS) begin
        counter_window++;
        check_counter(ops[index].addr, value, ahb_cycle[index]);
      end else if (value != counts_before[port][which]) begin
        check_counter(ops[index].addr, value, ahb_cycle[index]);
      end
    end
    if (need_windows && status_window == 0)
      fail("no STATUS read fell between 3 HCLK cycles after the fourth edge of rst_n and E11");
    if (need_windows && counter_window == 0)
      fail("no counter read fell 9 HCLK cycles or more after the fourth edge of rst_n");
  endtask

  // reads every HCLK cycle, with a rst_n pulse of the given length starting lead HCLK cycles in.
  // a pulse longer than the minimum keeps E11 after the points that the interface names
  task automatic reads_across_rst(int lead, int length);
    ahb_op_t ops [$];
    int unsigned counts_before [PORTS][5];
    int offsets [3];
    offsets = '{'h40, 'h44, 'h48};
    for (int port = 0; port < PORTS; port++)
      for (int which = 0; which < 5; which++)
        counts_before[port][which] = counter_count(port, which);
    for (int step = 0; step < 24; step++) begin
      ops.push_back(op_read(12'h004));
      ops.push_back(op_read(12'('h100 * (step % PORTS + 1) + offsets[step % 3])));
    end
    fork
      ahb_run(ops);
      begin
        repeat (lead) @(posedge hclk);
        rst_pulse(length, -1);
      end
    join
    check_reads_across_rst(ops, counts_before);
  endtask

  // every register, writes that must be ignored, programmed configuration, counters
  task automatic test_registers();
    ahb_op_t ops [$];
    port_cfg_t cfg [PORTS];
    bit [11:0] addr;
    power_up();

    // reset values and empty addresses
    ops.push_back(op_read(12'h000));
    ops.push_back(op_read(12'h004));
    ops.push_back(op_read(12'h008));
    ops.push_back(op_read(12'h00C));
    ops.push_back(op_read(12'h0FC));
    ops.push_back(op_read(12'h500));
    ops.push_back(op_read(12'hFFC));
    for (int port = 0; port < PORTS; port++) begin
      for (int offset = 0; offset < 'h100; offset += 4)
        if (offset < 'h28 || (offset >= 'h3C && offset <= 'h54) || offset == 'hFC)
          ops.push_back(op_read(12'('h100 * (port + 1) + offset)));
    end
    ahb_run(ops);
    ahb_check(ops, 4'h0);

    // byte and halfword writes, and reads of every size
    ops.delete();
    for (int port = 0; port < PORTS; port++) begin
      addr = 12'('h100 * (port + 1) + 4 * (port % NUM_VC));
      ops.push_back(op_write(addr, 32'hFFFF_FFFF, 3'd0));
      ops.push_back(op_read(addr, 3'd0));
      ops.push_back(op_write(addr, 32'h0505_0505, 3'd1));
      ops.push_back(op_read(addr, 3'd1));
      ops.push_back(op_write(12'('h100 * (port + 1) + 'h20), 32'h0000_0003, 3'd0));
      ops.push_back(op_write(12'('h100 * (port + 1) + 'h24), 32'h0000_0055, 3'd1));
      ops.push_back(op_read(12'('h100 * (port + 1) + 'h20), 3'd0));
      ops.push_back(op_read(12'('h100 * (port + 1) + 'h24), 3'd1));
    end
    ahb_run(ops);
    ahb_check(ops, 4'h0);

    // read-only and empty addresses ignore writes; STATUS bits clear on one and never set
    ops.delete();
    ops.push_back(op_write(12'h000, 32'h0));
    ops.push_back(op_write(12'h008, 32'hFFFF_FFFF));
    ops.push_back(op_write(12'h004, 32'hFFFF_FFFF));
    ops.push_back(op_write(12'h00C, 32'h1234_5678));
    ops.push_back(op_write(12'h1FC, 32'h1234_5678));
    ops.push_back(op_write(12'h140, 32'h1234_5678));
    ops.push_back(op_write(12'h250, 32'h1234_5678));
    ops.push_back(op_write(12'h310, 32'h0000_0F0F));
    ops.push_back(op_write(12'h800, 32'h1234_5678));
    ops.push_back(op_read(12'h000));
    ops.push_back(op_read(12'h004));
    ops.push_back(op_read(12'h008));
    ops.push_back(op_read(12'h00C));
    ops.push_back(op_read(12'h1FC));
    ops.push_back(op_read(12'h140));
    ops.push_back(op_read(12'h250));
    ops.push_back(op_read(12'h310));
    ops.push_back(op_read(12'h800));
    ahb_run(ops);
    ahb_check(ops, 4'h0);

    // full-word writes with junk in the unused bits, each read back in the next data phase
    ops.delete();
    for (int port = 0; port < PORTS; port++) begin
      for (int offset = 0; offset <= 'h24; offset += 4) begin
        if (offset >= 4 * NUM_VC && offset < 'h20)
          continue;
        addr = 12'('h100 * (port + 1) + offset);
        ops.push_back(op_write(addr, 32'(bench_rng.next())));
        ops.push_back(op_read(addr));
      end
    end
    ahb_run(ops);
    ahb_check(ops, 4'h0);

    // transfers that must not be taken: IDLE, BUSY, hsel low, hready low
    ops.delete();
    addr = 12'h204;
    ops.push_back(op_write(addr, 32'h0000_0A0A));
    ops.push_back(op_write(addr, 32'h0000_0B0B));
    ops[1].trans = 2'b00;
    ops.push_back(op_write(addr, 32'h0000_0C0C));
    ops[2].trans = 2'b01;
    ops.push_back(op_write(addr, 32'h0000_0D0D));
    ops[3].sel = 0;
    ops.push_back(op_write(addr, 32'h0000_0E0E));
    ops[4].ready_in = 0;
    ops.push_back(op_read(addr));
    ops.push_back(op_write(addr, 32'h0000_0303));
    ops[6].trans = 2'b11;
    ops.push_back(op_read(addr));
    ahb_run(ops);
    ahb_check(ops, 4'h0);

    // programmed configuration, fetched at the end of rst_n
    programmed_a(cfg);
    program_ports(cfg);
    read_config_registers();
    release_rst();

    // first transfer after rst_n ends
    wait (edge_count >= e0);
    ops.delete();
    ops.push_back(op_read(12'h100));
    ops.push_back(op_write(12'h120, shadow_credit_init[0]));
    ops.push_back(op_read(12'h120));
    ahb_run(ops);
    ahb_check(ops, 4'h0);
    wait_ready();
    read_status(4'hF);

    // dropped flit in a one-slot region: a bad channel 0 flit, then a good channel 2 flit right
    // behind it. channel 2 owns one slot on every port, so its resend needs the slot that the
    // dropped flit gave back
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        env[port].endless[vc] = 0;
      env[port].rt = round_trip;
      env[port].plan.push_back(plan_step(0, CORRUPT_PAYLOAD));
      env[port].plan.push_back(plan_step(0, CORRUPT_NONE));
      env[port].add_backlog(0, 1, edge_count);
      env[port].add_backlog(2, 1, edge_count);
      env[port].traffic_on = 1;
    end
    wait_cycles(200);
    for (int port = 0; port < PORTS; port++) begin
      expect_count(port, "retry requests for a bad flit with a dropped flit behind it", env[port].retries_seen, 1);
      expect_count(port, "FLITS_IN after the resends", env[port].flits_in, 2);
    end

    traffic_all(1, round_trip);
    for (int round = 0; round < 4; round++) begin
      wait_cycles(500);
      read_counters();
    end

    // a write in traffic is held and read back, but waits for the next rst_n
    programmed_b(cfg);
    program_ports(cfg);
    read_config_registers();
    wait_cycles(600);
    drain();
    read_counters();
    read_status(4'hF);
    expect_fetch();
    reads_across_rst(4, 80);
    wait_ready();
    traffic_all(1, round_trip);
    wait_cycles(1200);
    drain();
    read_counters();
    read_config_registers();
  endtask

  // a write whose data phase ends with hresetn low is lost, so the register reads its reset value
  task automatic hreset_in_write(bit [11:0] addr, bit [31:0] data, real fall);
    ahb_op_t ops [$];
    @(negedge hclk);
    ahb_hsel <= 1'b1;
    ahb_haddr <= addr;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= 1'b1;
    ahb_hsize <= 3'd2;
    ahb_hready <= 1'b1;

    // hresetn falls after the edge that takes the address phase
    @(posedge hclk);
    fork
      begin
        #(fall);
        hresetn = 1'b0;
      end
      begin
        @(negedge hclk);
        ahb_hwdata <= data;
        ahb_hsel <= 1'b0;
        ahb_htrans <= 2'b00;
        ahb_hwrite <= 1'b0;
      end
    join
    shadow_reset();

    // low for at least 3 HCLK cycles, then read back from H2
    repeat (4) @(posedge hclk);
    #(1.0);
    hresetn = 1'b1;
    repeat (2) @(posedge hclk);
    ops.push_back(op_read(addr));
    ahb_run(ops);
    ahb_check(ops, 4'h0);
  endtask

  function automatic bit same_credits(credit_list_t first, credit_list_t second);
    if (first.size() != second.size())
      return 0;
    foreach (first[index])
      if (first[index] != second[index])
        return 0;
    return 1;
  endfunction

  // writes one HCLK cycle apart across the fetch after rst_n, on one port: CREDIT_INIT and the
  // last channel's REGION in turn, each pair followed by a STATUS read. every prefix of the writes
  // gives its own initial credits. the fetch must take a prefix that holds every write landed
  // before E9 and no write after the read that first returns CFG_LOADED 1
  task automatic fetch_race(int port, int lead);
    ahb_op_t ops [$];
    port_cfg_t candidate;
    port_cfg_t candidates [$];
    int write_index [$];
    int unsigned counts_before [PORTS][5];
    credit_list_t seen;
    int last;
    int taken;
    int must;
    int may;
    int first_loaded;
    bit [11:0] block;
    block = 12'('h100 * (port + 1));
    last = NUM_VC - 1;

    // known start: one slot a channel, CREDIT_INIT 10
    for (int vc = 0; vc < NUM_VC; vc++)
      ops.push_back(op_write(block + 12'(4 * vc), 32'h100 | 32'(vc)));
    ops.push_back(op_write(block + 12'h20, 32'd10));
    ahb_run(ops);
    candidates.push_back(shadow_cfg(port));
    expect_fetch();

    ops.delete();
    for (int group = 0; group < 8; group++) begin
      ops.push_back(op_write(block + 12'h20, 32'(8 - group)));
      write_index.push_back(ops.size() - 1);
      candidate = candidates[candidates.size() - 1];
      candidate.credit_init = 5'(8 - group);
      candidates.push_back(candidate);
      ops.push_back(op_write(block + 12'(4 * last), 32'(last) | (32'(group + 2) << 8)));
      write_index.push_back(ops.size() - 1);
      candidate = candidates[candidates.size() - 1];
      candidate.size[last] = 4'(group + 2);
      candidates.push_back(candidate);
      ops.push_back(op_read(12'h004));
    end

    env[port].traffic_on = 0;
    env[port].cfg_open = 1;
    for (int other = 0; other < PORTS; other++)
      for (int which = 0; which < 5; which++)
        counts_before[other][which] = counter_count(other, which);
    fork
      ahb_run(ops);
      begin
        repeat (lead) @(posedge hclk);
        rst_pulse(2, -1);
      end
    join
    check_reads_across_rst(ops, counts_before, 0);
    wait_ready();
    wait_cycles(100);

    // the prefix that the initial credits show, against the bounds from the write times
    seen = env[port].init_seen;
    taken = -1;
    foreach (candidates[index])
      if (same_credits(initial_credits(candidates[index]), seen))
        taken = index;
    must = 0;
    foreach (write_index[index])
      if (ahb_time[write_index[index]] + HCLK_NS / 2.0 < e9_ns)
        must = index + 1;
    first_loaded = ops.size();
    for (int index = ops.size() - 1; index >= 0; index--)
      if (!ops[index].write && ahb_time[index] > e11_ns && ahb_data[index][3:0] == 4'hF)
        first_loaded = index;
    may = 0;
    foreach (write_index[index])
      if (write_index[index] < first_loaded)
        may = index + 1;
    $display("fetch race port %0d: %0d writes landed before E9, %0d before CFG_LOADED read 1, the fetch took %0d",
             port, must, may, taken);
    if (taken < 0)
      fail($sformatf("port %0d: the initial credits after the fetch race fit no prefix of the writes (%0d credits)",
                     port, seen.size()));
    else if (taken < must || taken > may)
      fail($sformatf("port %0d: the fetch took %0d writes, %0d landed before E9 and %0d before CFG_LOADED read 1",
                     port, taken, must, may));
    env[port].settle_config(candidates[(taken < 0) ? 0 : taken]);
    env[port].traffic_on = 1;
  endtask

  // resets alone and together, at their minimum lengths, in traffic
  task automatic test_resets();
    ahb_op_t ops [$];
    port_cfg_t cfg [PORTS];
    bit valid_covered;
    power_up();

    // programmed registers, fetched again after every rst_n
    programmed_a(cfg);
    program_ports(cfg);
    release_rst();
    wait_ready();
    traffic_all(1, round_trip);
    valid_covered = 0;

    // rst_n alone, starting in each CK_ROOT cycle of a CK_D4 cycle
    for (int phase = 0; phase < 4; phase++) begin
      wait_cycles(350 + int'(bench_rng.below(80)));
      wait (pcs_tx_valid[phase] === 1'b1);
      expect_fetch();
      rst_pulse(2, phase);
      if (valid_high_at_r0[phase])
        valid_covered = 1;
      // a broken word at every CK_D4 edge: ignored in reset, counted at the first edge after it.
      // then, before die ready rises, an ACK and NAKs that name no outstanding flit
      for (int port = 0; port < PORTS; port++) begin
        bit [7:0] first;
        first = env[port].cfg_next.link_seq_init;
        repeat (3)
          env[port].word_plan.push_back(word_entry(1, 0, 0, 0, 1));
        env[port].word_plan.push_back(word_entry(1, first, 0, 0, 0));
        env[port].word_plan.push_back(word_entry(0, 0, 1, first + 8'd3, 0));
        env[port].word_plan.push_back(word_entry(0, 0, 1, first, 0));
        env[port].word_plan.push_back(word_entry(0, 0, 1, 0, 0));
      end
      wait (edge_count >= e0);
      ops.delete();
      ops.push_back(op_read(12'h100 * (phase + 1)));
      ops.push_back(op_write(12'h120 + 12'h100 * phase, shadow_credit_init[phase]));
      ops.push_back(op_read(12'h120 + 12'h100 * phase));
      ahb_run(ops);
      ahb_check(ops, 4'h0);
      wait_ready();
      read_counters();
    end
    if (!valid_covered)
      fail("no rst_n pulse met pcs valid high");

    // hresetn alone in traffic, with a transfer in the first cycle after it
    wait_cycles(300);
    ops.delete();
    ops.push_back(op_write(12'h204, 32'h0000_0306));
    ops.push_back(op_read(12'h204));
    ops.push_back(op_read(12'h000));
    ops.push_back(op_read(12'h120));
    hreset_pulse(3, ops);
    ahb_check(ops, 4'h0);
    read_config_registers();
    wait_cycles(400);
    read_counters();
    read_status(4'hF);

    // hresetn falling early and late in the data phase of a write, which is lost
    hreset_in_write(12'h20C, 32'h0000_0A05, 0.4);
    hreset_in_write(12'h320, 32'h0000_0007, 4.6);
    read_config_registers();

    // both together: the fetch waits for hresetn and takes the reset values
    programmed_b(cfg);
    program_ports(cfg);
    wait_cycles(200);
    for (int port = 0; port < PORTS; port++)
      env[port].cfg_next = default_cfg();
    fork
      rst_pulse(2, int'(bench_rng.below(4)));
      begin
        ahb_op_t none [$];
        hreset_pulse(3, none);
      end
    join
    wait_ready();
    read_config_registers();
    wait_cycles(400);
    read_counters();

    // hresetn during a fetch: the fetch completes with the reset values
    programmed_a(cfg);
    program_ports(cfg);
    wait_cycles(200);
    for (int port = 0; port < PORTS; port++)
      env[port].cfg_next = default_cfg();
    rst_pulse(2, -1);
    wait (edge_count >= e0 + 13);
    begin
      ahb_op_t none [$];
      hreset_pulse(3, none);
    end
    wait_ready();
    wait_cycles(500);

    // writes running across the fetch after rst_n, which starts at two points of the stream
    fetch_race(1, 2);
    wait_cycles(300);
    fetch_race(2, 5);
    wait_cycles(300);

    // rst_n during a fetch, right after a write: the fetch at the end of that rst_n must take the
    // written value. the write and the rst_n move through the handshake in steps of 3 cycles
    for (int step = 0; step < 8; step++) begin
      int port;
      port = step % PORTS;
      expect_fetch();
      rst_pulse(2, -1);
      wait (edge_count >= e0 + 11 + 3 * step);
      ops.delete();
      ops.push_back(op_write(12'h120 + 12'(12'h100 * port), (shadow_credit_init[port] == 2) ? 32'd5 : 32'd2));
      ahb_run(ops);
      expect_fetch();
      rst_pulse(2, -1);
      wait_ready();
      wait_cycles(40);
    end
    wait_cycles(300);
    drain();
    read_counters();
    read_status(4'hF);
  endtask

  function automatic plan_t plan_step(int gap, int corrupt, int value = -1, bit again = 0, int align = ALIGN_ANY);
    plan_t step;
    step.gap = gap;
    step.corrupt = corrupt;
    step.value = value;
    step.again = again;
    step.align = align;
    return step;
  endfunction

  task automatic expect_count(int port, string what, int unsigned seen, int unsigned wanted);
    if (seen != wanted)
      fail($sformatf("port %0d: %s is %0d, the case expects %0d", port, what, seen, wanted));
  endtask

  // the protocol model's counterexamples, one on each port, each straight after reset
  task automatic test_model_cases();
    power_up();
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        env[port].endless[vc] = 0;
      env[port].rt = round_trip;
      env[port].traffic_on = 1;
    end

    // case 1: two bad flits back to back
    env[0].plan.push_back(plan_step(0, CORRUPT_PAYLOAD));
    env[0].plan.push_back(plan_step(0, CORRUPT_PAYLOAD));
    env[0].add_backlog(0, 2, 0);

    // case 2: one bad flit followed by two good ones, all three before the resends
    env[1].react_flits = 1;
    env[1].plan.push_back(plan_step(0, CORRUPT_PAYLOAD));
    env[1].plan.push_back(plan_step(0, CORRUPT_NONE));
    env[1].plan.push_back(plan_step(0, CORRUPT_NONE));
    env[1].add_backlog(0, 3, 0);

    // case 3: bad headers that read as shared and as channel 0 reserved
    env[2].plan.push_back(plan_step(0, CORRUPT_SHARED));
    env[2].plan.push_back(plan_step(0, CORRUPT_VC, 0));
    env[2].add_backlog(0, 1, 0);
    env[2].add_backlog(1, 1, 0);

    // case 4: the first copy of link 0 is lost, NAK and then ACK repeat a round trip late
    env[3].repeat_state = 1;
    env[3].no_send_after_free = 1;
    env[3].nak_next_new_flit = 1;
    env[3].rt = 256;
    env[3].add_backlog(0, 1, 0);

    release_rst();
    wait_ready();
    while (env[3].credits_returned.size() == 0)
      @(negedge ck_root);
    if (env[3].credits_returned[0] != 4'b0000)
      fail("port 3: the credit of flit A is not channel 0 reserved");
    env[3].add_backlog(0, 1, edge_count);
    wait_cycles(900);
    drain(4000);
    read_counters();

    expect_count(0, "retry requests", env[0].retries_seen, 2);
    expect_count(0, "CRC_ERRORS", env[0].crc_errors, 2);
    expect_count(0, "FLITS_IN", env[0].flits_in, 2);
    expect_count(0, "flits on the far link", env[0].flits_out, 2);
    expect_count(1, "retry requests", env[1].retries_seen, 1);
    expect_count(1, "CRC_ERRORS", env[1].crc_errors, 1);
    expect_count(1, "FLITS_IN", env[1].flits_in, 3);
    expect_count(1, "flits on the far link", env[1].flits_out, 3);
    expect_count(2, "retry requests", env[2].retries_seen, 2);
    expect_count(2, "CRC_ERRORS", env[2].crc_errors, 2);
    expect_count(2, "FLITS_IN", env[2].flits_in, 2);
    expect_count(2, "credits returned", env[2].credits_returned.size(), 2);
    if (env[2].credits_returned.size() == 2 &&
        (env[2].credits_returned[0] != 4'b0000 || env[2].credits_returned[1] != 4'b0001))
      fail("port 2: credits are not channel 0 reserved, then channel 1 reserved");
    expect_count(3, "FLITS_IN", env[3].flits_in, 2);
    if (env[3].replays == 0)
      fail("port 3: no NAK was acted on");

    // case 5: ACK during a repeated replay of the same flit, on every port after a new rst_n.
    // the first copy of link 0 is lost, NAK 0 follows on the next two CK_D4 edges, and the next
    // copy is acknowledged on the first edge after its beat 3
    expect_fetch();
    rst_pulse(2, -1);
    for (int port = 0; port < PORTS; port++) begin
      env[port].repeat_state = 0;
      env[port].no_send_after_free = 0;
      env[port].nak_next_new_flit = 1;
      env[port].nak_again = 1;
      env[port].rt = 0;
      env[port].ack_replay_words = 0;
      env[port].add_backlog(0, 1, edge_count);
      env[port].traffic_on = 1;
    end
    wait_ready();
    wait_cycles(300);
    drain();
    read_counters();
    for (int port = 0; port < PORTS; port++) begin
      $display("case 5 port %0d: %0d copies of link 0, %0d ACK words left out as inside the replay",
               port, env[port].flits_out, env[port].words_in_replays());
      expect_count(port, "FLITS_IN", env[port].flits_in, 1);
      expect_count(port, "REPLAYS", env[port].replays, 2);
      expect_count(port, "credits returned", env[port].credits_returned.size(), 1);
      if (env[port].credits_returned.size() == 1 && env[port].credits_returned[0] != 4'b0000)
        fail($sformatf("port %0d: the credit of flit A is not channel 0 reserved", port));
    end
  endtask

  // seeded mixture of everything above
  task automatic test_random();
    power_up();
    release_rst();
    wait_ready();
    traffic_all(1, 100 + bench_rng.below(160));
    for (int port = 0; port < PORTS; port++) begin
      env[port].ready_pm = 500 + bench_rng.below(501);
      env[port].beat_gap_pm = bench_rng.below(80);
      env[port].flit_gap_pm = bench_rng.below(300);
      env[port].flit_gap_max = 2 + bench_rng.below(12);
      env[port].rt_jitter = bench_rng.below(50);
      env[port].corrupt_pm = bench_rng.below(30);
      env[port].far_nak_pm = bench_rng.below(20);
      env[port].bad_check_pm = bench_rng.below(20);
      env[port].stale_pm = bench_rng.below(20);
      env[port].reserved_noise = bench_rng.below(2) == 1;
      for (int vc = 0; vc < NUM_VC; vc++)
        env[port].endless[vc] = bench_rng.below(4) != 0;
      env[port].endless[bench_rng.below(NUM_VC)] = 1;
    end
    for (int port = 0; port < PORTS; port++) begin
      env[port].stall_pm = bench_rng.below(16);
      env[port].stall_max = 8 + bench_rng.below(40);
    end
    wait_cycles(2500);
    read_counters();
    expect_fetch();
    rst_pulse(2, int'(bench_rng.below(4)));
    wait_ready();
    wait_cycles(2000);
    read_counters();
    drain();
    read_counters();
  endtask

  // counter_wrap far side
  localparam int unsigned WRAP_COUNT = 'h10000;
  localparam int unsigned WRAP_PAUSE_EDGES = 16;

  bit          wrap_words = 0;
  bit          wrap_after_d4 = 0;
  bit          wrap_broken_turn [PORTS];
  int unsigned wrap_broken [PORTS];
  int unsigned wrap_pause [PORTS];

  function automatic bit [63:0] wrap_word(int port);
    longint next_new;
    bit [63:0] word;
    int flip;
    next_new = env[port].next_new + longint'(env[port].rx_new_in_flight);
    wrap_broken_turn[port] = !wrap_broken_turn[port];

    // with the low half of LINK_ERRORS all ones, only NAKs go out for a while, so FLITS_OUT and
    // REPLAYS count against a full low half that is not their own
    if (wrap_broken[port] == WRAP_COUNT - 1 && wrap_pause[port] < WRAP_PAUSE_EDGES) begin
      wrap_pause[port]++;
      wrap_broken_turn[port] = 0;
    end

    // broken words carry a live ACK or NAK, so acting on one shows as a wrong credit or replay
    if (wrap_broken_turn[port]) begin
      wrap_broken[port]++;
      word = make_word(env[port].rng.below(2) == 1, 8'(next_new - 1), env[port].rng.below(2) == 1,
                       8'(next_new - longint'(env[port].rng.below(2))), 8'h00, 8'h00);
      flip = 32 + int'(env[port].rng.below(32));
      word[flip] = ~word[flip];
      return word;
    end
    return make_word(env[port].rng.below(2) == 1, 8'(next_new - 1), 1, 8'(next_new), 8'h00, 8'h00);
  endfunction

  // a NAK must name exactly the next new number, which the bench knows only once it has taken the
  // beat of the last CK_D4 edge, so each word is queued on the CK_ROOT edge after that one
  always @(posedge ck_root) begin
    if (wrap_words && wrap_after_d4 && live)
      for (int port = 0; port < PORTS; port++)
        env[port].word_plan.push_back({1'b1, wrap_word(port)});
    wrap_after_d4 = tick_next.d4;
  end

  function automatic bit wrap_words_done();
    for (int port = 0; port < PORTS; port++)
      if (env[port].link_errors < WRAP_COUNT + 64 || env[port].replays < WRAP_COUNT + 64)
        return 0;
    return 1;
  endfunction

  // upper halves of the counters: LINK_ERRORS and REPLAYS pass 0x10000 on every port, and
  // FLITS_OUT passes it on port 0, which takes 65,536 flits at full rate
  task automatic test_counter_wrap();
    if (!$test$plusargs("timeout_us"))
      timeout_us = int'($ceil(1.2e6 * period_ns / 1000.0));
    power_up();
    release_rst();
    wait_ready();
    lt_change_every = 16;
    for (int port = 0; port < PORTS; port++) begin
      wrap_broken_turn[port] = 0;
      wrap_broken[port] = 0;
      wrap_pause[port] = 0;
      for (int vc = 0; vc < NUM_VC; vc++)
        env[port].endless[vc] = 1;
      env[port].rt = round_trip;
      env[port].traffic_on = port == 0;
    end
    wrap_words = 1;

    while (!wrap_words_done())
      wait_cycles(256);
    read_counters();
    while (env[0].flits_out < WRAP_COUNT + 8)
      wait_cycles(256);
    read_counters();

    wrap_words = 0;
    drain();
    read_counters();
  endtask

  initial begin
    logic probe;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("rt=%d", round_trip));
    void'($value$plusargs("period_ns=%f", period_ns));
    counter_age_cycles = int'($ceil(COUNTER_AGE_NS / period_ns));
    probe = 1'bx;
    four_state = $isunknown(probe);
    bench_rng = new(64'(seed) * 64'h9E37_79B9 + 64'h1234);
    crc_init();
    for (int port = 0; port < PORTS; port++)
      env[port] = new(port, 64'(seed));
    if ($value$plusargs("trace=%d", trace_port) && trace_port < PORTS)
      env[trace_port].trace = 1;
    for (int index = 0; index < 8; index++)
      rst_at[index] = 0;
    tick_next = make_tick(1, 0);
    $display("run %s seed %0d round trip %0d CK_ROOT period %0.4f ns%s", test_name, seed, round_trip,
             period_ns, four_state ? ", four states" : "");
    crc_self_check();
    case (test_name)
      "workload": test_workload();
      "single_vc": test_single_vc();
      "long_rt": test_long_rt();
      "die_errors": test_die_errors();
      "far_errors": test_far_errors();
      "backpressure": test_backpressure();
      "registers": test_registers();
      "resets": test_resets();
      "random": test_random();
      "model_cases": test_model_cases();
      "counter_wrap": test_counter_wrap();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    end_run();
  end

endmodule
