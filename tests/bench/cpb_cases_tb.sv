`timescale 1ns/1ps

`ifndef CPB_DUT_MODULE
`define CPB_DUT_MODULE cpb_top
`endif
`define CPB_CASES_TEXT(name) `"name`"

module cpb_cases_tb;
  import cpb_pkg::*;
  import cpb_tb_pkg::*;

  localparam real HCLK_NS = 5.0;
  localparam int  HCLK_PS = 5000;
  localparam real HCLK_START_NS = 0.37;

  // Shortest rst_n low time that the interface states: 4 CK_ROOT cycles until the fetch request
  // falls, its clock insertion (at most 595 ps) and crossing delay (at most one CK_ROOT period) to
  // the HCLK synchronizer, and two HCLK periods for a copy that HCLK took just before, rounded up.
  localparam int RST_LOW_EXTRA = 4;
  localparam real INSERTION_NS = 0.595;

  // fetch timing of the specification, in HCLK edges after E11 and CK_ROOT edges after those
  localparam int VALID_HCLK = 6;
  localparam int VALID_CK = 3;
  localparam int LOADED_HCLK = 8;
  localparam real LOADED_CLEAR_NS = 15.0;

  localparam int CREDIT_WAIT = 400;
  localparam int FLIT_WAIT = 400;
  localparam int QUIET_CYCLES = 64;

  // reset slot layout, in CK_ROOT cycles from the slot start
  localparam int SLOT_LEAD = 48;
  localparam int SLOT_TAIL = 360;
  localparam int SLOT_GAP = 40;

  // first HCLK edge after E0 of phase 0, off the CK_ROOT grid at the default period
  localparam real PHASE_START_NS = 0.05;

  localparam bit [11:0] STATUS_ADDR = 12'h004;

  // run options
  string       test_name = "";
  int unsigned seed = 1;
  real         period_ns = 0.8888;
  int          timeout_us = 20;
  bit          timeout_given = 0;
  int          rst_low = 0;
  int          k_first = 8;
  int          k_last = 56;
  int          phase_step_ps = 100;
  int          phase_count = 0;

  // clocks
  logic ck_root = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit   clocks_on = 0;
  real  hclk_stretch_ns = 0.0;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) ck_root = ~ck_root;
  end

  // a stretch lengthens the next half period once, which moves HCLK against CK_ROOT
  initial begin
    real half;
    wait (clocks_on);
    #(HCLK_START_NS);
    forever begin
      half = HCLK_NS / 2.0 + hclk_stretch_ns;
      hclk_stretch_ns = 0.0;
      #(half);
      hclk = ~hclk;
    end
  end

  // design
  logic         rst_n = 1'b0;
  logic         hresetn = 1'b0;
  logic         scan_mode = 1'b0;
  logic         scan_en = 1'b0;
  logic [35:0]  scan_in = '0;
  logic [35:0]  scan_out;
  logic [287:0] lt_in = '0;
  logic [287:0] lt_out;

  logic [BEAT_W-1:0] die_flit_data [PORTS];
  logic              die_flit_valid [PORTS];
  logic              die_flit_ready [PORTS];
  logic              die_retry_valid [PORTS];
  logic [SEQ_W-1:0]  die_retry_seq [PORTS];
  logic              die_credit_valid [PORTS];
  logic [VC_W-1:0]   die_credit_vc [PORTS];
  logic              die_credit_shared [PORTS];
  logic [PCS_W-1:0]  pcs_tx_data [PORTS];
  logic              pcs_tx_valid [PORTS];
  logic              pcs_tx_ready [PORTS];
  logic [63:0]       far_ack_word [PORTS];
  logic              far_ack_valid [PORTS];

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

  `CPB_DUT_MODULE dut (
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
      pcs_tx_ready[port] = 1'b1;
      far_ack_word[port] = '0;
      far_ack_valid[port] = 1'b0;
    end
  end

  // errors
  int    errors = 0;
  string where = "";
  bit    point_failed = 0;

  function automatic void report(string message);
    errors++;
    point_failed = 1;
    $error("%s: %s", where, message);
  endfunction

  function automatic void bench_abort(string message);
    $display("BENCH FAIL at %0.3f ns: %s", $realtime, message);
    $fatal(1, "cpb_cases_tb: %s", message);
  endfunction

  // edges
  longint edge_count = 0;
  real    edge_time = 0.0;
  real    ck_ns = 0.0;
  longint e0_edge = -1;
  bit     rst_high_seen = 0;

  always @(posedge ck_root) begin
    edge_count++;
    if (edge_count > 1)
      ck_ns = $realtime - edge_time;
    edge_time = $realtime;
    if (rst_n && !rst_high_seen)
      e0_edge = edge_count;
    rst_high_seen = rst_n;
  end

  real    hclk_rise = 0.0;
  real    hclk_times [$];
  bit     hclk_log_on = 0;

  always @(posedge hclk) begin
    hclk_rise = $realtime;
    if (hclk_log_on)
      hclk_times.push_back($realtime);
  end

  function automatic real edge_at(longint index);
    return edge_time + real'(index - edge_count) * ck_ns;
  endfunction

  // HCLK rising edges in (from_ns, to_ns]
  function automatic int hclk_rises_between(real from_ns, real to_ns);
    int count;
    count = 0;
    foreach (hclk_times[index])
      if (hclk_times[index] > from_ns + 0.0005 && hclk_times[index] <= to_ns + 0.0005)
        count++;
    return count;
  endfunction

  function automatic real hclk_after(real from_ns);
    foreach (hclk_times[index])
      if (hclk_times[index] > from_ns + 0.0005)
        return hclk_times[index] - from_ns;
    return -1.0;
  endfunction

  // die ready from E0 with the first HCLK edge after E11 the given time after it. the partition takes
  // cfg_valid on the next CK_D2 edge (odd edges from E0), its masks on the one after, and die ready
  // follows a CK_ROOT edge later
  function automatic int fetch_ready_cycles(real offset_ns);
    int valid_edge;
    valid_edge = 11 + int'($floor((offset_ns + (VALID_HCLK - 1) * HCLK_NS) / ck_ns + 1.0e-6)) + VALID_CK;
    return valid_edge + ((valid_edge % 2 == 0) ? 1 : 2) + 3;
  endfunction

  int ready_first = 0;
  int ready_last = 0;

  function automatic void ready_window();
    ready_first = 1000;
    ready_last = 0;
    for (int step = 1; step <= HCLK_PS; step++) begin
      if (fetch_ready_cycles(real'(step) / 1000.0) < ready_first)
        ready_first = fetch_ready_cycles(real'(step) / 1000.0);
      if (fetch_ready_cycles(real'(step) / 1000.0) > ready_last)
        ready_last = fetch_ready_cycles(real'(step) / 1000.0);
    end
  endfunction

  // the next rising edge is a CK_D4 edge
  function automatic bit d4_ahead();
    longint since;
    since = edge_count - e0_edge;
    return rst_n && e0_edge >= 0 && since >= 2 && (since - 2) % 4 == 0;
  endfunction

  task automatic wait_edge(longint index);
    if (edge_count > index)
      bench_abort($sformatf("edge %0d is past, now %0d", index, edge_count));
    while (edge_count < index)
      @(negedge ck_root);
  endtask

  // register images
  typedef struct packed {
    bit [NUM_VC-1:0][SLOT_W-1:0] base;
    bit [NUM_VC-1:0][SLOT_W-1:0] size;
    bit [SLOT_W:0]               credit_init;
    bit [7:0]                    link_seq_init;
  } port_regs_t;

  typedef bit [3:0] kind_list_t [$];

  function automatic port_regs_t reset_regs();
    port_regs_t regs;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      regs.base[vc] = SLOT_W'(vc);
      regs.size[vc] = SLOT_W'(1);
    end
    regs.credit_init = (SLOT_W + 1)'(SLOTS - NUM_VC);
    regs.link_seq_init = 8'd0;
    return regs;
  endfunction

  function automatic void slot_counts(port_regs_t regs, output int owned [NUM_VC], output int shared);
    bit [SLOTS-1:0] claimed;
    int size;
    claimed = '0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      owned[vc] = 0;
      size = (regs.size[vc] == 0) ? 1 : int'(regs.size[vc]);
      for (int slot = int'(regs.base[vc]); slot < int'(regs.base[vc]) + size && slot < SLOTS; slot++)
        if (!claimed[slot]) begin
          claimed[slot] = 1;
          owned[vc]++;
        end
    end
    shared = SLOTS - $countones(claimed);
  endfunction

  function automatic bit regs_accepted(port_regs_t regs);
    int owned [NUM_VC];
    int shared;
    slot_counts(regs, owned, shared);
    for (int vc = 0; vc < NUM_VC; vc++)
      if (owned[vc] == 0)
        return 0;
    return 1;
  endfunction

  // what the fetch takes: the registers, or the reset regions with LINK_SEQ_INIT as written
  function automatic port_regs_t regs_taken(port_regs_t regs);
    port_regs_t taken;
    if (regs_accepted(regs))
      return regs;
    taken = reset_regs();
    taken.link_seq_init = regs.link_seq_init;
    return taken;
  endfunction

  function automatic kind_list_t initial_kinds(port_regs_t regs);
    kind_list_t kinds;
    int owned [NUM_VC];
    int shared;
    int shared_init;
    slot_counts(regs_taken(regs), owned, shared);
    shared_init = (int'(regs_taken(regs).credit_init) < shared) ? int'(regs_taken(regs).credit_init) : shared;
    for (int vc = 0; vc < NUM_VC; vc++)
      for (int count = 0; count < owned[vc]; count++)
        kinds.push_back({1'b0, 3'(vc)});
    for (int count = 0; count < shared_init; count++)
      kinds.push_back(4'b1000);
    return kinds;
  endfunction

  function automatic bit kinds_equal(kind_list_t left, kind_list_t right);
    if (left.size() != right.size())
      return 0;
    foreach (left[index])
      if (left[index] != right[index])
        return 0;
    return 1;
  endfunction

  function automatic string kinds_text(kind_list_t kinds);
    string text;
    text = "";
    foreach (kinds[index])
      text = {text, $sformatf("%s%0d", kinds[index][3] ? "s" : "r", kinds[index][2:0])};
    return (text == "") ? "none" : text;
  endfunction

  function automatic string kind_name(bit [3:0] kind);
    string kind_word;
    kind_word = kind[3] ? string'("shared") : string'("reserved");
    return $sformatf("%s credit of channel %0d", kind_word, kind[2:0]);
  endfunction

  function automatic bit [11:0] port_address(int port, int offset);
    return 12'(256 * (port + 1) + offset);
  endfunction

  function automatic bit [31:0] region_word(port_regs_t regs, int vc);
    return (32'(regs.size[vc]) << 8) | 32'(regs.base[vc]);
  endfunction

  // AHB-Lite master, one transfer a cycle
  typedef struct packed {
    bit        write;
    bit [11:0] addr;
    bit [31:0] data;
  } bus_op_t;

  bus_op_t   bus_ops [$];
  bit [31:0] read_data [$];
  real       read_address_ns [$];
  real       read_sample_ns [$];

  function automatic bus_op_t op_write(bit [11:0] addr, bit [31:0] data);
    bus_op_t op;
    op.write = 1'b1;
    op.addr = addr;
    op.data = data;
    return op;
  endfunction

  function automatic bus_op_t op_read(bit [11:0] addr);
    bus_op_t op;
    op.write = 1'b0;
    op.addr = addr;
    op.data = '0;
    return op;
  endfunction

  // the address phase of op 0 is sampled on the HCLK edge after the first falling edge
  task automatic bus_run(bit skip_first_wait);
    read_data.delete();
    read_address_ns.delete();
    read_sample_ns.delete();
    for (int index = 0; index <= bus_ops.size(); index++) begin
      if (!(skip_first_wait && index == 0))
        @(negedge hclk);
      if (index > 0) begin
        if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
          report($sformatf("hreadyout %b, hresp %b in a data phase", ahb_hreadyout, ahb_hresp));
        if (!bus_ops[index - 1].write) begin
          read_data.push_back(ahb_hrdata);
          read_address_ns.push_back(hclk_rise);
          read_sample_ns.push_back($realtime);
        end
        ahb_hwdata = bus_ops[index - 1].data;
      end
      if (index < bus_ops.size()) begin
        ahb_hsel = 1'b1;
        ahb_htrans = 2'b10;
        ahb_haddr = bus_ops[index].addr;
        ahb_hwrite = bus_ops[index].write;
        ahb_hsize = 3'd2;
      end else begin
        ahb_hsel = 1'b0;
        ahb_htrans = 2'b00;
        ahb_hwrite = 1'b0;
      end
    end
  endtask

  port_regs_t regs [PORTS];

  task automatic program_all();
    bus_ops.delete();
    for (int port = 0; port < PORTS; port++) begin
      for (int vc = 0; vc < NUM_VC; vc++)
        bus_ops.push_back(op_write(port_address(port, 4 * vc), region_word(regs[port], vc)));
      bus_ops.push_back(op_write(port_address(port, 'h20), 32'(regs[port].credit_init)));
      bus_ops.push_back(op_write(port_address(port, 'h24), 32'(regs[port].link_seq_init)));
    end
    bus_run(0);
  endtask

  // port models
  bit [3:0]        credit_due [PORTS][$];
  longint          credit_edges [PORTS][$];
  bit [3:0]        credit_kinds [PORTS][$];
  int              reserved_held [PORTS][NUM_VC];
  int              shared_held [PORTS];
  bit [FLIT_W-1:0] unacked [PORTS][$];
  bit [FLIT_W-1:0] far_due [PORTS][$];
  bit [FLIT_W-1:0] rx_flit [PORTS];
  int              rx_beats [PORTS];
  bit [7:0]        die_seq [PORTS];
  bit [7:0]        next_link [PORTS];
  longint          watch_from = 0;
  bit              watch_on = 0;
  longint          ready_rise [PORTS];
  bit              ready_fell [PORTS];
  cpb_rng          rng;

  function automatic void port_clear(int port);
    kind_list_t kinds;
    credit_due[port].delete();
    credit_edges[port].delete();
    credit_kinds[port].delete();
    for (int vc = 0; vc < NUM_VC; vc++)
      reserved_held[port][vc] = 0;
    shared_held[port] = 0;
    unacked[port].delete();
    far_due[port].delete();
    rx_beats[port] = 0;
    die_seq[port] = 8'd0;
    next_link[port] = regs_taken(regs[port]).link_seq_init;
    ready_rise[port] = -1;
    ready_fell[port] = 0;
    kinds = initial_kinds(regs[port]);
    foreach (kinds[index])
      credit_due[port].push_back(kinds[index]);
  endfunction

  function automatic int credits_held(int port);
    int total;
    total = shared_held[port];
    for (int vc = 0; vc < NUM_VC; vc++)
      total += reserved_held[port][vc];
    return total;
  endfunction

  function automatic void take_credit(int port, bit [3:0] kind);
    bit [3:0] wanted;
    credit_edges[port].push_back(edge_count);
    credit_kinds[port].push_back(kind);
    if (credit_due[port].size() == 0) begin
      report($sformatf("port %0d returned a %s that nothing owes", port, kind_name(kind)));
    end else begin
      wanted = credit_due[port].pop_front();
      if (kind != wanted)
        report($sformatf("port %0d returned a %s, expected a %s", port, kind_name(kind), kind_name(wanted)));
    end
    if (kind[3])
      shared_held[port]++;
    else
      reserved_held[port][kind[2:0]]++;
  endfunction

  function automatic void flit_received(int port, bit [FLIT_W-1:0] flit);
    if (!crc_good(flit))
      report($sformatf("port %0d sent link number %02h with a bad CRC", port, flit[7:0]));
    if (far_due[port].size() == 0) begin
      report($sformatf("port %0d sent link number %02h when no flit was due", port, flit[7:0]));
    end else begin
      if (flit != far_due[port][0])
        report($sformatf("port %0d sent link number %02h, expected the flit with link number %02h",
                         port, flit[7:0], far_due[port][0][7:0]));
      void'(far_due[port].pop_front());
    end
  endfunction

  // die side monitors, sampled on the falling edge
  always @(negedge ck_root) begin
    for (int port = 0; port < PORTS; port++) begin
      if (watch_on && edge_count >= watch_from) begin
        if (die_credit_valid[port] === 1'b1)
          take_credit(port, {die_credit_shared[port], die_credit_vc[port]});
        else if (die_credit_valid[port] !== 1'b0)
          report($sformatf("port %0d credit valid is %b", port, die_credit_valid[port]));
        if (die_flit_ready[port] === 1'b1) begin
          if (ready_rise[port] < 0)
            ready_rise[port] = edge_count;
        end else if (die_flit_ready[port] === 1'b0) begin
          if (ready_rise[port] >= 0 && !ready_fell[port]) begin
            ready_fell[port] = 1;
            report($sformatf("port %0d die ready fell after it rose", port));
          end
        end else begin
          report($sformatf("port %0d die ready is %b", port, die_flit_ready[port]));
        end
        if (die_retry_valid[port] !== 1'b0)
          report($sformatf("port %0d raised a retry request (%b) for good flits", port, die_retry_valid[port]));
      end
      if (d4_ahead() && edge_count - e0_edge >= 11) begin
        if (pcs_tx_valid[port] === 1'b1) begin
          rx_flit[port][PCS_W * rx_beats[port] +: PCS_W] = pcs_tx_data[port];
          rx_beats[port]++;
          if (rx_beats[port] == PCS_BEATS) begin
            rx_beats[port] = 0;
            flit_received(port, rx_flit[port]);
          end
        end else if (pcs_tx_valid[port] !== 1'b0) begin
          report($sformatf("port %0d PCS valid is %b", port, pcs_tx_valid[port]));
        end
      end
    end
  end

  // die flits, reserved credits first
  task automatic die_send(int port, int vc);
    bit shared;
    bit [FLIT_W-1:0] flit;
    bit [FLIT_W-1:0] link_flit;
    if (reserved_held[port][vc] == 0 && shared_held[port] == 0) begin
      report($sformatf("port %0d holds no credit for channel %0d", port, vc));
      return;
    end
    shared = reserved_held[port][vc] == 0;
    if (shared)
      shared_held[port]--;
    else
      reserved_held[port][vc]--;

    for (int word = 0; word < FLIT_W / 64; word++)
      flit[64 * word +: 64] = rng.next();
    flit[SEQ_LSB +: SEQ_W] = die_seq[port];
    flit[VC_LSB +: VC_W] = VC_W'(vc);
    flit[SHARED_BIT] = shared;
    flit = seal(flit);
    link_flit = flit;
    link_flit[SEQ_LSB +: SEQ_W] = next_link[port];
    link_flit = seal(link_flit);
    unacked[port].push_back(link_flit);
    far_due[port].push_back(link_flit);
    die_seq[port]++;
    next_link[port]++;

    for (int beat = 0; beat < DIE_BEATS; beat++) begin
      @(negedge ck_root);
      if (die_flit_ready[port] !== 1'b1)
        report($sformatf("port %0d die ready is low while the die sends", port));
      die_flit_data[port] = flit[BEAT_W * beat +: BEAT_W];
      die_flit_valid[port] = 1'b1;
    end
    @(negedge ck_root);
    die_flit_valid[port] = 1'b0;
    die_flit_data[port] = '0;
  endtask

  // far words, driven in the CK_ROOT cycle before the CK_D4 edge that samples them
  task automatic far_send(int port, bit [63:0] word, output longint sample_edge);
    @(negedge ck_root);
    while (!d4_ahead())
      @(negedge ck_root);
    far_ack_word[port] = word;
    far_ack_valid[port] = 1'b1;
    sample_edge = edge_count + 1;
    @(negedge ck_root);
    far_ack_valid[port] = 1'b0;
    far_ack_word[port] = '0;
  endtask

  // ACK_SEQ names the newest of the oldest count flits
  task automatic far_ack(int port, int count, output longint sample_edge);
    bit [FLIT_W-1:0] flit;
    bit [7:0] link;
    link = unacked[port][count - 1][7:0];
    repeat (count) begin
      flit = unacked[port].pop_front();
      credit_due[port].push_back({flit[SHARED_BIT], flit[VC_LSB +: 3]});
    end
    far_send(port, make_word(1'b1, link, 1'b0, 8'h00, 8'h00, 8'h00), sample_edge);
  endtask

  task automatic wait_far_quiet(int port, longint until_edge);
    while (far_due[port].size() > 0 || rx_beats[port] != 0) begin
      @(negedge ck_root);
      if (edge_count > until_edge) begin
        report($sformatf("port %0d still owes %0d flits on the PCS stream", port, far_due[port].size()));
        return;
      end
    end
  endtask

  task automatic wait_credits_home(int port, longint until_edge);
    while (credit_due[port].size() > 0) begin
      if (edge_count >= until_edge) begin
        report($sformatf("port %0d still owes %0d credits (%s)", port, credit_due[port].size(),
                         kinds_text(credit_due[port])));
        return;
      end
      @(negedge ck_root);
    end
  endtask

  task automatic wait_all_credits(longint until_edge);
    for (int port = 0; port < PORTS; port++)
      wait_credits_home(port, until_edge);
  endtask

  // resets
  task automatic power_up();
    for (int port = 0; port < PORTS; port++)
      regs[port] = reset_regs();
    clocks_on = 1;
    repeat (4)
      @(posedge hclk);
    #(HCLK_NS / 2.0 - 0.3);
    hresetn = 1'b1;
    repeat (4)
      @(posedge hclk);
  endtask

  // release rst_n from power-up and wait for every port
  task automatic first_release();
    @(negedge ck_root);
    for (int port = 0; port < PORTS; port++)
      port_clear(port);
    watch_from = edge_count + 1;
    watch_on = 1;
    rst_n = 1'b1;
    wait_all_credits(edge_count + CREDIT_WAIT);
    for (int port = 0; port < PORTS; port++)
      if (ready_rise[port] < 0)
        report($sformatf("port %0d die ready did not rise", port));
  endtask

  // ack_coalesced

  // two ACK words one CK_D4 cycle apart, on every port together
  task automatic ack_pair(int port, int acked, int count);
    longint first_edge;
    longint second_edge;
    longint start;
    int credits;
    int base;
    bit [7:0] first_link;

    if (credits_held(port) != initial_kinds(regs[port]).size())
      report($sformatf("port %0d holds %0d credits before the case, expected %0d", port, credits_held(port),
                       initial_kinds(regs[port]).size()));
    first_link = next_link[port];
    for (int index = 0; index < count; index++)
      die_send(port, (port + index) % NUM_VC);
    wait_far_quiet(port, edge_count + FLIT_WAIT);

    base = credit_edges[port].size();
    far_ack(port, acked, first_edge);
    far_ack(port, 1, second_edge);
    if (second_edge != first_edge + 4)
      report($sformatf("port %0d second ACK sampled %0d edges after the first", port, second_edge - first_edge));

    start = edge_count;
    while (credit_edges[port].size() < base + acked + 1) begin
      @(negedge ck_root);
      if (edge_count > start + CREDIT_WAIT) begin
        report($sformatf("port %0d: %0d of %0d credits returned", port, credit_edges[port].size() - base,
                         acked + 1));
        break;
      end
    end
    repeat (QUIET_CYCLES)
      @(negedge ck_root);
    credits = credit_edges[port].size() - base;
    if (credits != acked + 1)
      report($sformatf("port %0d: %0d credits returned for %0d acknowledged flits", port, credits, acked + 1));

    if (credits >= acked + 1) begin
      first_word[port] = int'(credit_edges[port][base] - first_edge);
      first_word_last[port] = int'(credit_edges[port][base + acked - 1] - first_edge);
      second_word[port] = int'(credit_edges[port][base + acked] - second_edge);
      figures.push_back($sformatf("ack_coalesced: port %0d A=%0d N=%0d n=%02h first word first credit %0d, first word last credit %0d, second word first credit %0d, second word last credit %0d",
                                  port, acked, count, first_link, first_word[port], first_word_last[port],
                                  second_word[port], second_word[port]));
    end

    // the rest, so that every flit is credited once
    if (count > acked + 1)
      far_ack(port, count - acked - 1, first_edge);
    wait_credits_home(port, edge_count + CREDIT_WAIT);
    repeat (QUIET_CYCLES)
      @(negedge ck_root);
    if (credit_edges[port].size() - base != count)
      report($sformatf("port %0d: %0d credits for %0d flits", port, credit_edges[port].size() - base, count));
    if (credits_held(port) != initial_kinds(regs[port]).size())
      report($sformatf("port %0d holds %0d credits after the case, expected %0d", port, credits_held(port),
                       initial_kinds(regs[port]).size()));
  endtask

  int    pair_acked = 0;
  int    pair_count = 0;
  int    first_word [PORTS];
  int    first_word_last [PORTS];
  int    second_word [PORTS];
  string figures [$];
  string late_words [$];

  // one fixed branch a port, because join_none with wait fork fails in the split C++ of the sign-off builds
  task automatic pair_on_every_port();
    for (int port = 0; port < PORTS; port++) begin
      first_word[port] = -1;
      second_word[port] = -1;
    end
    fork
      ack_pair(0, pair_acked, pair_count);
      ack_pair(1, pair_acked, pair_count);
      ack_pair(2, pair_acked, pair_count);
      ack_pair(3, pair_acked, pair_count);
    join
    for (int port = 0; port < PORTS; port++) begin
      if (first_word[port] > ACK_CREDIT_MAX)
        late_words.push_back($sformatf("A=%0d N=%0d port %0d: first word first credit %0d CK_ROOT cycles after its ACK, limit %0d",
                                       pair_acked, pair_count, port, first_word[port], ACK_CREDIT_MAX));
      if (second_word[port] > ACK_CREDIT_MAX)
        late_words.push_back($sformatf("A=%0d N=%0d port %0d: second word first credit %0d CK_ROOT cycles after its ACK, limit %0d",
                                       pair_acked, pair_count, port, second_word[port], ACK_CREDIT_MAX));
    end
  endtask

  task automatic test_ack_coalesced();
    power_up();
    for (int port = 0; port < PORTS; port++)
      regs[port].link_seq_init = 8'hF3 + 8'(port);
    program_all();
    first_release();

    where = "ack_coalesced A=7 N=9";
    pair_acked = 7;
    pair_count = 9;
    pair_on_every_port();

    where = "ack_coalesced A=10 N=12";
    pair_acked = 10;
    pair_count = 12;
    pair_on_every_port();

    // every figure is printed before the first limit error, which ends a run at the default error limit
    foreach (figures[index])
      $display("%s", figures[index]);
    where = "ack_coalesced";
    foreach (late_words[index])
      report(late_words[index]);
  endtask

  // ack_window

  // An ACK of every outstanding flit but one and then an ACK of that one: the second word waits
  // behind the first word's credits, which leave one a cycle, and takes the largest figure that the
  // specification gives, SLOTS - 2 cycles. That figure misses the 11 cycles of the requirements,
  // which the die port's rate of one credit a cycle does not allow, and is a listed miss.
  localparam int ACK_WINDOW_CYCLES = SLOTS - 2;

  task automatic test_ack_window();
    power_up();
    for (int port = 0; port < PORTS; port++)
      regs[port].link_seq_init = 8'hF3 + 8'(port);
    program_all();
    first_release();

    where = $sformatf("ack_window A=%0d N=%0d", SLOTS - 1, SLOTS);
    pair_acked = SLOTS - 1;
    pair_count = SLOTS;
    for (int port = 0; port < PORTS; port++) begin
      first_word[port] = -1;
      second_word[port] = -1;
    end
    fork
      ack_pair(0, pair_acked, pair_count);
      ack_pair(1, pair_acked, pair_count);
      ack_pair(2, pair_acked, pair_count);
      ack_pair(3, pair_acked, pair_count);
    join
    foreach (figures[index])
      $display("%s", figures[index]);
    for (int port = 0; port < PORTS; port++) begin
      if (first_word[port] != 3)
        report($sformatf("port %0d: first word first credit %0d CK_ROOT cycles after its ACK, expected 3", port,
                         first_word[port]));
      if (second_word[port] != ACK_WINDOW_CYCLES)
        report($sformatf("port %0d: second word first credit %0d CK_ROOT cycles after its ACK, expected %0d", port,
                         second_word[port], ACK_WINDOW_CYCLES));
      else
        $display("ack_window: port %0d second word first credit %0d CK_ROOT cycles after its ACK, against the requirements' %0d (listed miss)",
                 port, second_word[port], ACK_CREDIT_MAX);
    end
  endtask

  // reset_cut_fetch

  // a random valid configuration that differs from the reset one
  function automatic port_regs_t random_regs();
    port_regs_t candidate;
    forever begin
      for (int vc = 0; vc < NUM_VC; vc++) begin
        candidate.base[vc] = SLOT_W'(rng.below(SLOTS));
        candidate.size[vc] = SLOT_W'(rng.below(4));
      end
      candidate.credit_init = (SLOT_W + 1)'(rng.below(SLOTS + 1));
      candidate.link_seq_init = 8'(1 + rng.below(255));
      if (regs_accepted(candidate) && !kinds_equal(initial_kinds(candidate), initial_kinds(reset_regs())))
        return candidate;
    end
  endfunction

  // one register of the port changed, so that its initial credits or first link number change
  function automatic bus_op_t change_one(int port, int kind);
    port_regs_t candidate;
    int vc;
    forever begin
      candidate = regs[port];
      vc = int'(rng.below(NUM_VC));
      case (kind % 3)
        0: begin
          candidate.base[vc] = SLOT_W'(rng.below(SLOTS));
          candidate.size[vc] = SLOT_W'(rng.below(4));
        end
        1: candidate.credit_init = (SLOT_W + 1)'(rng.below(SLOTS + 1));
        default: candidate.link_seq_init = 8'(rng.below(256));
      endcase
      if (regs_accepted(candidate) && (!kinds_equal(initial_kinds(candidate), initial_kinds(regs[port])) ||
                                       candidate.link_seq_init != regs[port].link_seq_init))
        break;
    end
    regs[port] = candidate;
    case (kind % 3)
      0: return op_write(port_address(port, 4 * vc), region_word(candidate, vc));
      1: return op_write(port_address(port, 'h20), 32'(candidate.credit_init));
      default: return op_write(port_address(port, 'h24), 32'(candidate.link_seq_init));
    endcase
  endfunction

  // a new channel 1 region for the rejected port, valid and with other initial credits
  function automatic bus_op_t correct_region(int port);
    port_regs_t candidate;
    forever begin
      candidate = regs[port];
      candidate.base[1] = SLOT_W'(rng.below(SLOTS));
      candidate.size[1] = SLOT_W'(rng.below(4));
      if (regs_accepted(candidate) && !kinds_equal(initial_kinds(candidate), initial_kinds(regs[port])))
        break;
    end
    regs[port] = candidate;
    return op_write(port_address(port, 4), region_word(candidate, 1));
  endfunction

  // figures of the sweep
  int points_run = 0;
  int points_failed = 0;
  int ready_failed = 0;
  int loaded_failed = 0;
  int values_failed = 0;
  int rejected_failed = 0;
  int ready_low = 1000;
  int ready_high = 0;
  int loaded_low = 1000;
  int loaded_high = 0;
  int rejected_before_clear = 0;
  int k_runs [];
  int k_fails [];
  int k_ready_low [];
  int k_ready_high [];
  int k_loaded_low [];
  int k_loaded_high [];

  // point state
  longint slot_start;
  longint e0_first;
  longint e0_second;
  int     cut;
  int     rejected_port;
  int     late_writes;
  real    clear_ns;
  real    e0_hclk;

  // A copy that the HCLK side of the fetch makes between E0' and E11' belongs to the fetch that the
  // second reset abandoned. The copy edge is read inside cpb_cfg_cdc, since the ports show a copy
  // only when it changes STATUS or what the next fetch takes.
  int stale_copies = 0;
  int stale_failed = 0;
  bit stale_point = 0;

  always @(posedge hclk) begin
    if (hclk_log_on && test_name == "reset_cut_fetch" && $realtime > edge_at(e0_second) + 0.0005 &&
        $realtime < edge_at(e0_second + 11) - 0.0005 && dut.u_cfg_cdc.fetch_req_seen && !dut.u_cfg_cdc.fetch_ack_q) begin
      stale_copies++;
      stale_point = 1;
      report($sformatf("a copy of the abandoned fetch on the HCLK edge %0.3f ns after E0'", $realtime - edge_at(e0_second)));
    end
  end

  task automatic drive_resets();
    wait_edge(slot_start + SLOT_LEAD - 1);
    rst_n = 1'b0;
    wait_edge(slot_start + SLOT_LEAD + rst_low - 1);
    rst_n = 1'b1;
    wait_edge(e0_first + cut - 1);
    rst_n = 1'b0;
    wait_edge(e0_first + cut + rst_low - 1);
    rst_n = 1'b1;
  endtask

  // the rejected set goes in first, and the late writes land on the last HCLK edges before E9'.
  // a STATUS read just ahead of the clear shows whether the cut fetch had rejected the port
  task automatic drive_bus();
    real first_address;
    real e9_ns;
    real end_ns;
    real last_write;
    int late_first;
    int total;
    bus_op_t late [$];
    port_regs_t rejected;

    @(negedge hclk);
    first_address = $realtime + HCLK_NS / 2.0;
    e9_ns = edge_at(e0_second + 9);
    end_ns = edge_at(e0_second + 11) + real'(LOADED_HCLK + 4) * HCLK_NS;
    last_write = first_address + HCLK_NS * $floor((e9_ns - 0.001 - first_address) / HCLK_NS);
    late_first = int'((last_write - first_address) / HCLK_NS) - late_writes;
    total = int'($floor((end_ns - first_address) / HCLK_NS)) + 1;
    if (late_first < 2)
      bench_abort($sformatf("k=%0d: no room for the late writes", cut));

    // channel 1 on the slot of channel 0
    rejected = regs[rejected_port];
    rejected.base[1] = rejected.base[0];
    rejected.size[1] = SLOT_W'(1);
    late.delete();
    for (int offset = 1; offset < PORTS; offset++)
      late.push_back(change_one((rejected_port + offset) % PORTS, points_run + offset));
    late.push_back(correct_region(rejected_port));
    late.push_back(op_read(STATUS_ADDR));
    late.push_back(op_write(STATUS_ADDR, 32'h100 << rejected_port));
    clear_ns = last_write;

    // the model follows the second reset, with the registers as written
    for (int port = 0; port < PORTS; port++)
      port_clear(port);
    watch_from = e0_first + cut + 5;
    watch_on = 1;

    bus_ops.delete();
    bus_ops.push_back(op_write(port_address(rejected_port, 4), region_word(rejected, 1)));
    while (bus_ops.size() < late_first)
      bus_ops.push_back(op_read(STATUS_ADDR));
    foreach (late[index])
      bus_ops.push_back(late[index]);
    while (bus_ops.size() < total)
      bus_ops.push_back(op_read(STATUS_ADDR));
    bus_run(1);
  endtask

  task automatic check_status(int phase, real e11_ns, real hclk_phase);
    real fourth_ns;
    int rises;
    int loaded_edge;
    int last_zero;
    bit seen_seven;
    bit seen_eight;
    bit loaded_bad;
    bit rejected_bad;
    bit rejected_seen;
    bit [3:0] loaded;

    fourth_ns = edge_at(e0_first + cut + 4);
    last_zero = -1000;
    loaded_edge = -1;
    seen_seven = 0;
    seen_eight = 0;
    loaded_bad = 0;
    rejected_bad = 0;
    rejected_seen = 0;
    foreach (read_data[index]) begin
      rises = hclk_rises_between(e11_ns, read_address_ns[index]);
      loaded = read_data[index][3:0];
      if ($isunknown(read_data[index])) begin
        report($sformatf("STATUS read %h after HCLK edge %0d", read_data[index], rises));
        continue;
      end
      if (loaded != 4'h0 && loaded != 4'hF)
        report($sformatf("CFG_LOADED reads %04b after HCLK edge %0d", loaded, rises));
      if (read_data[index][7:4] != 4'h0)
        report($sformatf("PHASE_ERROR reads %04b after HCLK edge %0d", read_data[index][7:4], rises));
      for (int port = 0; port < PORTS; port++)
        if (port != rejected_port && read_data[index][8 + port])
          report($sformatf("CFG_REJECTED of port %0d, never rejected, reads 1 after HCLK edge %0d", port, rises));

      // the clear lands on the edge that clear_ns names
      if (read_address_ns[index] < clear_ns - 0.001) begin
        if (read_data[index][8 + rejected_port] && read_address_ns[index] > clear_ns - 2.0 * HCLK_NS - 0.001)
          rejected_seen = 1;
      end else if (read_data[index][8 + rejected_port]) begin
        rejected_bad = 1;
        report($sformatf("CFG_REJECTED of port %0d reads 1 after HCLK edge %0d after E11', %0.3f ns after its clear landed",
                         rejected_port, rises, read_address_ns[index] - clear_ns));
      end

      if (read_sample_ns[index] < fourth_ns + LOADED_CLEAR_NS)
        continue;
      if (rises == LOADED_HCLK - 1)
        seen_seven = 1;
      if (rises == LOADED_HCLK)
        seen_eight = 1;
      if (loaded == 4'h0) begin
        last_zero = rises;
        if (loaded_edge >= 0)
          loaded_bad = 1;
      end else if (loaded_edge < 0) begin
        loaded_edge = rises;
      end
    end
    if (!seen_seven || !seen_eight)
      bench_abort($sformatf("%s: the STATUS reads missed HCLK edges 7 and 8 after E11'", where));
    if (loaded_bad)
      report($sformatf("CFG_LOADED read 1 and later 0 again (last 0 after HCLK edge %0d after E11')", last_zero));
    else if (loaded_edge != LOADED_HCLK)
      report($sformatf("CFG_LOADED set on HCLK edge %0d after E11', expected %0d", loaded_edge, LOADED_HCLK));
    if (loaded_edge >= 0) begin
      if (loaded_edge < loaded_low)
        loaded_low = loaded_edge;
      if (loaded_edge > loaded_high)
        loaded_high = loaded_edge;
      if (loaded_edge < k_loaded_low[cut])
        k_loaded_low[cut] = loaded_edge;
      if (loaded_edge > k_loaded_high[cut])
        k_loaded_high[cut] = loaded_edge;
    end
    if (loaded_bad || loaded_edge != LOADED_HCLK)
      loaded_failed++;
    if (rejected_bad)
      rejected_failed++;
    if (rejected_seen)
      rejected_before_clear++;
  endtask

  int     traffic_vc = 0;
  longint point_deadline = 0;

  task automatic point_traffic(int port, int vc);
    longint sample_edge;
    if (credits_held(port) == 0)
      return;
    die_send(port, vc);
    wait_far_quiet(port, point_deadline);
    if (unacked[port].size() > 0 && far_due[port].size() == 0)
      far_ack(port, 1, sample_edge);
    wait_credits_home(port, point_deadline);
  endtask

  task automatic traffic_on_every_port();
    fork
      point_traffic(0, traffic_vc);
      point_traffic(1, (traffic_vc + 1) % NUM_VC);
      point_traffic(2, (traffic_vc + 2) % NUM_VC);
      point_traffic(3, (traffic_vc + 3) % NUM_VC);
    join
  endtask

  task automatic run_point(int phase);
    real e11_ns;
    real hclk_phase;
    int ready_cycles;
    int errors_before;
    bit ready_bad;
    bit values_bad;
    kind_list_t expected [PORTS];
    port_regs_t previous [PORTS];

    wait_edge(slot_start);
    where = $sformatf("reset_cut_fetch rst_low=%0d k=%0d phase=%0d", rst_low, cut, phase);
    point_failed = 0;
    stale_point = 0;
    rejected_port = points_run % PORTS;
    late_writes = PORTS + 2;
    e0_first = slot_start + SLOT_LEAD + rst_low;
    e0_second = e0_first + cut + rst_low;
    hclk_times.delete();
    hclk_log_on = 1;
    watch_on = 0;
    for (int port = 0; port < PORTS; port++)
      previous[port] = regs[port];

    fork
      drive_resets();
      drive_bus();
    join

    for (int port = 0; port < PORTS; port++)
      expected[port] = initial_kinds(regs[port]);
    e0_hclk = hclk_after(edge_at(e0_first));
    e11_ns = edge_at(e0_second + 11);
    hclk_phase = hclk_after(e11_ns);
    where = $sformatf("reset_cut_fetch rst_low=%0d k=%0d phase=%0d (HCLK %0.3f ns after E0, %0.3f ns after E11')",
                      rst_low, cut, phase, e0_hclk, hclk_phase);
    check_status(phase, e11_ns, hclk_phase);

    // die ready and initial credits
    wait_all_credits(e0_second + 200);
    ready_bad = 0;
    for (int port = 0; port < PORTS; port++) begin
      ready_cycles = (ready_rise[port] < 0) ? -1 : int'(ready_rise[port] - e0_second);
      if (ready_cycles < ready_first || ready_cycles > ready_last) begin
        ready_bad = 1;
        report($sformatf("port %0d die ready rose %0d CK_ROOT cycles after E0', expected %0d to %0d",
                         port, ready_cycles, ready_first, ready_last));
      end
      if (ready_cycles >= 0) begin
        if (ready_cycles < ready_low)
          ready_low = ready_cycles;
        if (ready_cycles > ready_high)
          ready_high = ready_cycles;
        if (ready_cycles < k_ready_low[cut])
          k_ready_low[cut] = ready_cycles;
        if (ready_cycles > k_ready_high[cut])
          k_ready_high[cut] = ready_cycles;
      end
    end
    if (ready_bad)
      ready_failed++;

    // values of the new fetch, and its first link number
    values_bad = 0;
    for (int port = 0; port < PORTS; port++) begin
      if (!kinds_equal(credit_kinds[port], expected[port])) begin
        values_bad = 1;
        report($sformatf("port %0d initial credits %s, the registers at the fetch give %s (before the point %s)",
                         port, kinds_text(credit_kinds[port]), kinds_text(expected[port]),
                         kinds_text(initial_kinds(previous[port]))));
      end
    end
    errors_before = errors;
    point_deadline = e0_second + SLOT_TAIL - 40;
    traffic_vc = points_run % NUM_VC;
    traffic_on_every_port();
    repeat (16)
      @(negedge ck_root);
    if (errors != errors_before)
      values_bad = 1;
    if (values_bad)
      values_failed++;

    if (stale_point)
      stale_failed++;
    points_run++;
    k_runs[cut]++;
    if (point_failed) begin
      points_failed++;
      k_fails[cut]++;
    end
    hclk_log_on = 0;
    watch_on = 0;
  endtask

  // one stretched HCLK half period puts the first HCLK edge after the coming E0 the given time after it
  task automatic align_hclk(real target_ns);
    real offset;
    real stretch;
    offset = hclk_rise - edge_at(slot_start + SLOT_LEAD + rst_low);
    offset -= HCLK_NS * $floor(offset / HCLK_NS);
    stretch = target_ns - offset;
    stretch -= HCLK_NS * $floor(stretch / HCLK_NS);
    if (stretch > 0.0005 && stretch < HCLK_NS - 0.0005) begin
      hclk_stretch_ns = stretch;
      repeat (2)
        @(posedge hclk);
    end
    @(negedge ck_root);
  endtask

  task automatic test_reset_cut_fetch();
    int slot_cycles;
    real target_ns;
    real drift;

    if (k_first < 1 || k_last < k_first)
      bench_abort($sformatf("k range %0d to %0d", k_first, k_last));
    if (rst_low < 1)
      bench_abort($sformatf("rst_low %0d", rst_low));
    k_runs = new[k_last + 1];
    k_fails = new[k_last + 1];
    k_ready_low = new[k_last + 1];
    k_ready_high = new[k_last + 1];
    k_loaded_low = new[k_last + 1];
    k_loaded_high = new[k_last + 1];
    for (int k = 0; k <= k_last; k++) begin
      k_ready_low[k] = 1000;
      k_loaded_low[k] = 1000;
    end

    power_up();
    for (int port = 0; port < PORTS; port++)
      regs[port] = random_regs();
    program_all();
    where = "reset_cut_fetch first fetch";
    first_release();
    traffic_vc = 0;
    point_deadline = edge_count + SLOT_TAIL;
    traffic_on_every_port();
    if (errors > 0)
      bench_abort("the first fetch failed");

    slot_cycles = SLOT_LEAD + 2 * rst_low + k_last + SLOT_TAIL + SLOT_GAP;
    ready_window();
    if (!timeout_given)
      timeout_us = 50 + int'(real'(phase_count * (k_last - k_first + 1) * slot_cycles) * ck_ns / 1000.0);
    $display("reset_cut_fetch: CK_ROOT %0.4f ns, k from %0d to %0d, %0d HCLK phases %0d ps apart, die ready %0d to %0d cycles after E0, watchdog %0d us",
             ck_ns, k_first, k_last, phase_count, phase_step_ps, ready_first, ready_last, timeout_us);

    for (int phase = 0; phase < phase_count; phase++) begin
      target_ns = PHASE_START_NS + real'(phase * phase_step_ps) / 1000.0;
      target_ns -= HCLK_NS * $floor(target_ns / HCLK_NS);
      for (int k = k_first; k <= k_last; k++) begin
        cut = k;
        @(negedge ck_root);
        slot_start = edge_count + SLOT_GAP;
        align_hclk(target_ns);
        run_point(phase);
        drift = e0_hclk - target_ns;
        drift -= HCLK_NS * $floor(drift / HCLK_NS + 0.5);
        if (drift > 0.002 || drift < -0.002)
          bench_abort($sformatf("k=%0d phase=%0d: HCLK %0.4f ns after E0, expected %0.4f", k, phase, e0_hclk,
                                target_ns));
      end
    end

    for (int k = k_first; k <= k_last; k++)
      $display("reset_cut_fetch: rst_low %0d k %0d: %0d points, %0d failing, die ready %0d to %0d cycles after E0', CFG_LOADED on HCLK edge %0d to %0d after E11'",
               rst_low, k, k_runs[k], k_fails[k], k_ready_low[k], k_ready_high[k], k_loaded_low[k], k_loaded_high[k]);
    $display("reset_cut_fetch: rst_low %0d: %0d points (k %0d to %0d, %0d phases), %0d failing (die ready %0d, CFG_LOADED %0d, values %0d, CFG_REJECTED %0d, abandoned copies after E0' %0d)",
             rst_low, points_run, k_first, k_last, phase_count, points_failed, ready_failed, loaded_failed,
             values_failed, rejected_failed, stale_failed);
    $display("reset_cut_fetch: rst_low %0d: die ready %0d to %0d cycles after E0', CFG_LOADED on HCLK edge %0d to %0d after E11', rejection seen before its clear in %0d points",
             rst_low, ready_low, ready_high, loaded_low, loaded_high, rejected_before_clear);
  endtask

  // watchdog
  initial begin
    wait (clocks_on);
    #1;
    while ($realtime < real'(timeout_us) * 1000.0)
      #(1000.0);
    bench_abort($sformatf("watchdog: run still going after %0d us", timeout_us));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    rst_low = RST_LOW_EXTRA + int'($ceil((2.0 * HCLK_NS + INSERTION_NS + period_ns) / period_ns));
    void'($value$plusargs("rst_low=%d", rst_low));
    void'($value$plusargs("k_first=%d", k_first));
    void'($value$plusargs("k_last=%d", k_last));
    void'($value$plusargs("phase_step_ps=%d", phase_step_ps));
    if (phase_step_ps < 1 || phase_step_ps > 100)
      bench_abort($sformatf("phase_step_ps %0d, at most 100", phase_step_ps));
    phase_count = (HCLK_PS + phase_step_ps - 1) / phase_step_ps;
    void'($value$plusargs("phases=%d", phase_count));
    timeout_given = $value$plusargs("timeout_us=%d", timeout_us);
    crc_init();
    rng = new(64'(seed));
    $display("cpb_cases_tb: %s on %s, %0d slots a port, rst_low %0d", test_name, `CPB_CASES_TEXT(`CPB_DUT_MODULE),
             SLOTS, rst_low);
    case (test_name)
      "ack_coalesced": test_ack_coalesced();
      "ack_window": test_ack_window();
      "reset_cut_fetch": test_reset_cut_fetch();
      default: bench_abort($sformatf("unknown test '%s'", test_name));
    endcase
    if (errors > 0) begin
      $display("cpb_cases_tb: FAIL, %0d errors in %s", errors, test_name);
      $fatal(1, "cpb_cases_tb: %0d errors", errors);
    end
    $display("cpb_cases_tb: PASS");
    $display("BENCH PASS");
    $finish;
  end

endmodule
