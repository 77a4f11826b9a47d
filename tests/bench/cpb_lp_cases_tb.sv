`timescale 1ns/1ps

module cpb_lp_cases_tb;
  import cpb_pkg::*;
  import cpb_tb_pkg::*;

  localparam real HCLK_NS = 5.0;
  localparam real COUNTER_WAIT_NS = 100.0;
  localparam int READY_LIMIT = 600;
  localparam int QUIET_LIMIT = 1500;
  localparam int OUTSTANDING_TARGET = 4;

  // 16 NAK words below the carry into bit 24
  localparam bit [31:0] REPLAYS_PRESET = 32'h00FF_FFF0;
  localparam int CARRY_NAKS = 20;

  localparam int FLITS_IN_OFFSET = 'h40;
  localparam int FLITS_OUT_OFFSET = 'h44;
  localparam int CRC_ERRORS_OFFSET = 'h48;
  localparam int REPLAYS_OFFSET = 'h4C;
  localparam int LINK_ERRORS_OFFSET = 'h50;

  // run options
  string       test_name = "";
  int unsigned seed = 1;
  int unsigned timeout_us = 20;
  real         period_ns = 0.8888;

  // clocks
  logic ck_root = 1'b0;
  logic hclk = 1'b0;
  logic tck = 1'b0;
  bit   clocks_on = 0;

  initial begin
    wait (clocks_on);
    forever #(period_ns / 2.0) ck_root = ~ck_root;
  end

  initial begin
    wait (clocks_on);
    #(0.37);
    forever #(HCLK_NS / 2.0) hclk = ~hclk;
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

  cpb_top_d32lp dut (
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

  longint edge_count = 0;

  function automatic void bench_fail(string message);
    $display("BENCH FAIL at %0.3f ns, CK_ROOT edge %0d: %s", $realtime, edge_count, message);
    $fatal(1, "bench failed");
  endfunction

  // reset timeline
  int since_e0 = -1;

  always @(posedge ck_root) begin
    edge_count++;
    if (rst_n)
      since_e0++;
    else
      since_e0 = -1;
  end

  // next rising edge is a CK_D4 edge
  function automatic bit d4_ahead();
    return since_e0 >= 2 && (since_e0 - 2) % 4 == 0;
  endfunction

  // port models
  port_cfg_t       cfg [PORTS];
  bit [3:0]        initial_left [PORTS][$];
  bit [3:0]        owed [PORTS][$];
  int              reserved_credits [PORTS][NUM_VC];
  int              shared_credits [PORTS];
  bit [7:0]        die_seq [PORTS];
  bit [7:0]        next_link [PORTS];
  int              next_vc [PORTS];
  bit [FLIT_W-1:0] outstanding [PORTS][$];
  bit [FLIT_W-1:0] expected [PORTS][$];
  bit [FLIT_W-1:0] rx_flit [PORTS];
  int              rx_beats [PORTS];
  bit              sending [PORTS];
  bit [31:0]       count_in [PORTS];
  bit [31:0]       count_out [PORTS];
  bit [31:0]       count_replays [PORTS];
  cpb_rng          payload_rng;

  function automatic void model_reset(int port);
    initial_left[port] = initial_credits(cfg[port]);
    owed[port].delete();
    outstanding[port].delete();
    expected[port].delete();
    for (int vc = 0; vc < NUM_VC; vc++)
      reserved_credits[port][vc] = 0;
    shared_credits[port] = 0;
    die_seq[port] = 8'd0;
    next_link[port] = cfg[port].link_seq_init;
    next_vc[port] = 0;
    rx_beats[port] = 0;
    count_in[port] = 0;
    count_out[port] = 0;
    count_replays[port] = 0;
  endfunction

  function automatic string kind_name(bit [3:0] kind);
    return $sformatf("%s credit of channel %0d", kind[3] ? "shared" : "reserved", kind[2:0]);
  endfunction

  // credits
  function automatic void take_credit(int port, bit [3:0] kind);
    bit [3:0] wanted;
    if (initial_left[port].size() > 0) begin
      wanted = initial_left[port].pop_front();
      if (kind != wanted)
        bench_fail($sformatf("port %0d initial credit is a %s, expected a %s", port, kind_name(kind), kind_name(wanted)));
    end else if (owed[port].size() > 0) begin
      wanted = owed[port].pop_front();
      if (kind != wanted)
        bench_fail($sformatf("port %0d returned a %s, the oldest freed flit owes a %s", port, kind_name(kind), kind_name(wanted)));
    end else begin
      bench_fail($sformatf("port %0d returned a %s that no flit owes", port, kind_name(kind)));
    end
    if (kind[3])
      shared_credits[port]++;
    else
      reserved_credits[port][kind[2:0]]++;
  endfunction

  // far link copies
  function automatic void flit_received(int port, bit [FLIT_W-1:0] flit);
    if (!crc_good(flit))
      bench_fail($sformatf("port %0d flit with link number %02h has a bad CRC", port, flit[7:0]));
    if (expected[port].size() == 0)
      bench_fail($sformatf("port %0d sent a flit with link number %02h when none was due", port, flit[7:0]));
    if (flit != expected[port][0])
      bench_fail($sformatf("port %0d sent link number %02h, expected the copy of link number %02h",
                           port, flit[7:0], expected[port][0][7:0]));
    void'(expected[port].pop_front());
    count_out[port]++;
  endfunction

  always @(negedge ck_root) begin
    for (int port = 0; port < PORTS; port++) begin
      if (rst_n && die_credit_valid[port] === 1'b1)
        take_credit(port, {die_credit_shared[port], die_credit_vc[port]});
      if (since_e0 >= 11 && die_retry_valid[port] !== 1'b0)
        bench_fail($sformatf("port %0d raised a retry request for good flits", port));
      if (since_e0 >= 11 && $isunknown(pcs_tx_valid[port]))
        bench_fail($sformatf("port %0d PCS valid is unknown", port));
      if (d4_ahead() && pcs_tx_valid[port] === 1'b1) begin
        rx_flit[port][PCS_W * rx_beats[port] +: PCS_W] = pcs_tx_data[port];
        rx_beats[port]++;
        if (rx_beats[port] == PCS_BEATS) begin
          rx_beats[port] = 0;
          flit_received(port, rx_flit[port]);
        end
      end
    end
  end

  // far words
  task automatic far_send(int port, bit [63:0] word);
    @(negedge ck_root);
    while (!d4_ahead())
      @(negedge ck_root);
    far_ack_word[port] = word;
    far_ack_valid[port] = 1'b1;
    @(negedge ck_root);
    far_ack_valid[port] = 1'b0;
    far_ack_word[port] = '0;
  endtask

  function automatic void free_oldest(int port, int count);
    bit [FLIT_W-1:0] flit;
    repeat (count) begin
      flit = outstanding[port].pop_front();
      owed[port].push_back({flit[SHARED_BIT], flit[VC_LSB +: VC_W]});
    end
  endfunction

  function automatic int outstanding_index(int port, bit [7:0] link);
    for (int index = 0; index < outstanding[port].size(); index++)
      if (outstanding[port][index][7:0] == link)
        return index;
    return -1;
  endfunction

  // NAK and ACK words
  task automatic far_nak(int port, bit [7:0] link);
    int index;
    index = outstanding_index(port, link);
    if (index < 0)
      bench_fail($sformatf("port %0d has no outstanding flit %02h to NAK", port, link));
    free_oldest(port, index);
    foreach (outstanding[port][copy])
      expected[port].push_back(outstanding[port][copy]);
    count_replays[port]++;
    far_send(port, make_word(1'b0, 8'h00, 1'b1, link, 8'h00, 8'h00));
  endtask

  task automatic far_ack(int port, bit [7:0] link);
    int index;
    index = outstanding_index(port, link);
    if (index < 0)
      bench_fail($sformatf("port %0d has no outstanding flit %02h to ACK", port, link));
    free_oldest(port, index + 1);
    far_send(port, make_word(1'b1, link, 1'b0, 8'h00, 8'h00, 8'h00));
  endtask

  // die flits, reserved credits first
  task automatic die_send(int port);
    int vc;
    bit shared;
    bit [FLIT_W-1:0] flit;
    bit [FLIT_W-1:0] link_flit;
    longint start;
    vc = next_vc[port];
    next_vc[port] = (vc + 1) % NUM_VC;
    start = edge_count;
    while (reserved_credits[port][vc] == 0 && shared_credits[port] == 0) begin
      @(negedge ck_root);
      if (edge_count > start + QUIET_LIMIT)
        bench_fail($sformatf("port %0d returned no credit for channel %0d", port, vc));
    end
    shared = reserved_credits[port][vc] == 0;
    if (shared)
      shared_credits[port]--;
    else
      reserved_credits[port][vc]--;

    for (int word = 0; word < FLIT_W / 64; word++)
      flit[64 * word +: 64] = payload_rng.next();
    flit[SEQ_LSB +: SEQ_W] = die_seq[port];
    flit[VC_LSB +: VC_W] = VC_W'(vc);
    flit[SHARED_BIT] = shared;
    flit = seal(flit);
    link_flit = flit;
    link_flit[SEQ_LSB +: SEQ_W] = next_link[port];
    link_flit = seal(link_flit);

    sending[port] = 1;
    for (int beat = 0; beat < DIE_BEATS; beat++) begin
      @(negedge ck_root);
      if (die_flit_ready[port] !== 1'b1)
        bench_fail($sformatf("port %0d die ready is low outside reset", port));
      die_flit_data[port] = flit[BEAT_W * beat +: BEAT_W];
      die_flit_valid[port] = 1'b1;
    end
    @(negedge ck_root);
    die_flit_valid[port] = 1'b0;
    sending[port] = 0;

    outstanding[port].push_back(link_flit);
    expected[port].push_back(link_flit);
    die_seq[port]++;
    next_link[port]++;
    count_in[port]++;
  endtask

  task automatic wait_link_quiet(int port);
    longint start;
    start = edge_count;
    while (expected[port].size() > 0 || sending[port]) begin
      @(negedge ck_root);
      if (edge_count > start + QUIET_LIMIT)
        bench_fail($sformatf("port %0d still owes %0d flits on the far link", port, expected[port].size()));
    end
    repeat (8)
      @(negedge ck_root);
  endtask

  task automatic wait_credits_home(int port);
    longint start;
    start = edge_count;
    while (owed[port].size() > 0) begin
      @(negedge ck_root);
      if (edge_count > start + QUIET_LIMIT)
        bench_fail($sformatf("port %0d still owes %0d credits", port, owed[port].size()));
    end
  endtask

  // AHB-Lite master
  task automatic ahb_write(bit [11:0] addr, bit [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hwdata = data;
    @(negedge hclk);
  endtask

  task automatic ahb_read(bit [11:0] addr, output bit [31:0] data);
    @(negedge hclk);
    ahb_hsel = 1'b1;
    ahb_haddr = addr;
    ahb_htrans = 2'b10;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
    @(negedge hclk);
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    data = ahb_hrdata;
    if (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)
      bench_fail($sformatf("read of %03h: hreadyout %b, hresp %b", addr, ahb_hreadyout, ahb_hresp));
    if ($isunknown(ahb_hrdata))
      bench_fail($sformatf("read of %03h returned unknown bits", addr));
  endtask

  function automatic bit [11:0] port_address(int port, int offset);
    return 12'(256 * (port + 1) + offset);
  endfunction

  task automatic program_port(int port);
    for (int vc = 0; vc < NUM_VC; vc++)
      ahb_write(port_address(port, 4 * vc), (32'(cfg[port].size[vc]) << 8) | 32'(cfg[port].base[vc]));
    ahb_write(port_address(port, 'h20), 32'(cfg[port].credit_init));
    ahb_write(port_address(port, 'h24), 32'(cfg[port].link_seq_init));
  endtask

  task automatic check_register(int port, int offset, string name, bit [31:0] wanted);
    bit [31:0] value;
    ahb_read(port_address(port, offset), value);
    if (value != wanted)
      bench_fail($sformatf("port %0d %s reads %08h, expected %08h", port, name, value, wanted));
  endtask

  // counter reads
  task automatic check_counters();
    #(COUNTER_WAIT_NS);
    for (int port = 0; port < PORTS; port++) begin
      check_register(port, FLITS_IN_OFFSET, "FLITS_IN", count_in[port]);
      check_register(port, FLITS_OUT_OFFSET, "FLITS_OUT", count_out[port]);
      check_register(port, CRC_ERRORS_OFFSET, "CRC_ERRORS", 32'd0);
      check_register(port, REPLAYS_OFFSET, "REPLAYS", count_replays[port]);
      check_register(port, LINK_ERRORS_OFFSET, "LINK_ERRORS", 32'd0);
    end
  endtask

  // resets
  task automatic power_up();
    clocks_on = 1;
    repeat (4)
      @(posedge hclk);
    #(HCLK_NS / 2.0 - 0.3);
    hresetn = 1'b1;
    repeat (3)
      @(posedge hclk);
  endtask

  task automatic release_rst();
    for (int port = 0; port < PORTS; port++)
      model_reset(port);
    @(negedge ck_root);
    rst_n = 1'b1;
  endtask

  task automatic rst_pulse(int cycles);
    @(negedge ck_root);
    rst_n = 1'b0;
    repeat (cycles)
      @(negedge ck_root);
    for (int port = 0; port < PORTS; port++)
      model_reset(port);
    rst_n = 1'b1;
  endtask

  task automatic wait_ready();
    longint start;
    bit done;
    start = edge_count;
    done = 0;
    while (!done) begin
      @(negedge ck_root);
      done = 1;
      for (int port = 0; port < PORTS; port++)
        if (die_flit_ready[port] !== 1'b1 || initial_left[port].size() > 0)
          done = 0;
      if (!done && edge_count > start + READY_LIMIT)
        bench_fail("ports did not take their configuration after reset");
    end
  endtask

  // NAK words from E11 until die ready
  int       window_words [PORTS];
  bit [7:0] old_link [PORTS];

  task automatic window_naks(int port, bit [7:0] link);
    window_words[port] = 0;
    while (since_e0 < 9)
      @(negedge ck_root);
    while (die_flit_ready[port] !== 1'b1) begin
      far_send(port, make_word(1'b0, 8'h00, 1'b1, link, 8'h00, 8'h00));
      window_words[port]++;
    end
  endtask

  task automatic stale_traffic(int port);
    repeat (3)
      die_send(port);
    wait_link_quiet(port);
    far_ack(port, next_link[port] - 8'd1);
    wait_credits_home(port);
  endtask

  task automatic replay_one(int port);
    die_send(port);
    wait_link_quiet(port);
    far_nak(port, next_link[port] - 8'd1);
    wait_link_quiet(port);
    far_ack(port, next_link[port] - 8'd1);
    wait_credits_home(port);
  endtask

  // The ports run in one fork with a fixed branch each, because join_none with wait fork
  // fails to compile in the split C++ of the sign-off builds.
  typedef enum int {STEP_STALE_TRAFFIC, STEP_WINDOW_NAKS, STEP_REPLAY_ONE, STEP_CARRY} port_step_t;

  task automatic port_step(int port, port_step_t step);
    case (step)
      STEP_STALE_TRAFFIC: stale_traffic(port);
      STEP_WINDOW_NAKS: window_naks(port, old_link[port]);
      STEP_REPLAY_ONE: replay_one(port);
      STEP_CARRY: carry_port(port);
    endcase
  endtask

  task automatic on_every_port(port_step_t step);
    fork
      port_step(0, step);
      port_step(1, step);
      port_step(2, step);
      port_step(3, step);
    join
  endtask

  // stale link start after rst_n
  task automatic test_reset_window_nak();
    for (int port = 0; port < PORTS; port++) begin
      cfg[port] = default_cfg();
      for (int vc = 0; vc < NUM_VC; vc++) begin
        cfg[port].base[vc] = REGION_FIELD_W'(4 * vc + port);
        cfg[port].size[vc] = REGION_FIELD_W'(2);
      end
      cfg[port].credit_init = CREDIT_INIT_W'(12 + port);
      cfg[port].link_seq_init = 8'h5A + 8'(17 * port);
      old_link[port] = cfg[port].link_seq_init;
    end
    power_up();
    for (int port = 0; port < PORTS; port++)
      program_port(port);
    release_rst();
    wait_ready();

    on_every_port(STEP_STALE_TRAFFIC);
    check_counters();

    // new LINK_SEQ_INIT, taken at the next rst_n
    for (int port = 0; port < PORTS; port++) begin
      cfg[port].link_seq_init = 8'hC3 + 8'(17 * port);
      ahb_write(port_address(port, 'h24), 32'(cfg[port].link_seq_init));
    end
    rst_pulse(4 + int'($ceil(2.0 * HCLK_NS / period_ns)));
    on_every_port(STEP_WINDOW_NAKS);
    wait_ready();
    for (int port = 0; port < PORTS; port++) begin
      $display("port %0d: %0d NAK words of %02h before die ready, LINK_SEQ_INIT %02h", port, window_words[port],
               old_link[port], cfg[port].link_seq_init);
      if (window_words[port] == 0)
        bench_fail($sformatf("port %0d was ready before E11", port));
    end
    check_counters();

    // the first flit after the reset carries the new LINK_SEQ_INIT, and a NAK of it is counted
    on_every_port(STEP_REPLAY_ONE);
    check_counters();
  endtask

  // REPLAYS preset
  bit        replays_preset_on = 0;
  bit [31:0] replays_preset_value = '0;

`ifdef CPB_REPLAYS_PRESET
  // The partition model of the mutant runs is flattened, and its REPLAYS register carries the output's
  // name. On the RTL this force holds only the output, and cpb_lp_replays_preset sets the register.
  always @(posedge replays_preset_on) begin
    force dut.u_port0.sts_replays = replays_preset_value;
    force dut.u_port1.sts_replays = replays_preset_value;
    force dut.u_port2.sts_replays = replays_preset_value;
    force dut.u_port3.sts_replays = replays_preset_value;
  end

  always @(negedge replays_preset_on) begin
    release dut.u_port0.sts_replays;
    release dut.u_port1.sts_replays;
    release dut.u_port2.sts_replays;
    release dut.u_port3.sts_replays;
  end
`endif

  task automatic preset_replays(bit [31:0] value);
    @(negedge ck_root);
    replays_preset_value = value;
    replays_preset_on = 1;
    @(negedge ck_root);
    replays_preset_on = 0;
    for (int port = 0; port < PORTS; port++)
      count_replays[port] = value;
  endtask

  task automatic carry_port(int port);
    int pick;
    for (int round = 0; round < CARRY_NAKS; round++) begin
      while (outstanding[port].size() < OUTSTANDING_TARGET)
        die_send(port);
      wait_link_quiet(port);
      pick = (round + port) % outstanding[port].size();
      far_nak(port, outstanding[port][pick][7:0]);
      wait_link_quiet(port);
    end
    far_ack(port, next_link[port] - 8'd1);
    wait_credits_home(port);
  endtask

  // REPLAYS carry into bit 24
  task automatic test_replays_carry();
    for (int port = 0; port < PORTS; port++) begin
      cfg[port] = default_cfg();
      cfg[port].link_seq_init = 8'hF0 + 8'(port);
    end
    power_up();
    for (int port = 0; port < PORTS; port++)
      program_port(port);
    release_rst();
    wait_ready();

    // deposit point: every initial credit back, no flit or far word sent yet
    preset_replays(REPLAYS_PRESET);
    check_counters();

    on_every_port(STEP_CARRY);
    for (int port = 0; port < PORTS; port++)
      if (count_replays[port] != REPLAYS_PRESET + CARRY_NAKS)
        bench_fail($sformatf("port %0d counted %0d NAK words, expected %0d", port,
                             count_replays[port] - REPLAYS_PRESET, CARRY_NAKS));
    check_counters();
  endtask

  task automatic end_run();
    for (int port = 0; port < PORTS; port++)
      $display("port %0d: %0d flits in, %0d out, REPLAYS %08h", port, count_in[port], count_out[port], count_replays[port]);
    $display("run %s: %0d CK_ROOT edges", test_name, edge_count);
    $display("BENCH PASS");
    $finish;
  endtask

  initial begin
    wait (clocks_on);
    #(real'(timeout_us) * 1000.0);
    bench_fail($sformatf("watchdog: run still going after %0d us", timeout_us));
  end

  initial begin
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("timeout_us=%d", timeout_us));
    crc_init();
    payload_rng = new(64'(seed));
    for (int port = 0; port < PORTS; port++) begin
      cfg[port] = default_cfg();
      model_reset(port);
      sending[port] = 0;
    end
    case (test_name)
      "reset_window_nak": test_reset_window_nak();
      "replays_carry": test_replays_carry();
      default: bench_fail($sformatf("unknown test '%s'", test_name));
    endcase
    end_run();
  end

endmodule
