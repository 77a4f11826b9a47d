`timescale 1ns/1ps

package cpb_tb_pkg;
  import cpb_pkg::*;

  localparam int PORTS = 4;
  localparam int SEQ_MOD = 1 << SEQ_W;
  localparam int DIE_BEATS = FLIT_W / BEAT_W;
  localparam int PCS_BEATS = FLIT_W / PCS_W;

  // bounds of the bench's own choosing
  localparam int RETRY_LATENCY_MAX = 8;
  localparam int INIT_CREDIT_DEADLINE = 400;

  // bounds that the interface gives
  localparam int EARLY_WINDOW_LAST = 3;
  localparam int REPLAY_OLD_ORDER_MAX = 1;
  localparam int ACK_CREDIT_MAX = 11;
  localparam real COUNTER_AGE_NS = 45.0;

  // error reporting
  int unsigned error_count = 0;
  int unsigned error_print_limit = 40;
  real         now_ns = 0.0;
  longint      now_edge = 0;

  function automatic void fail(string message);
    error_count++;
    if (error_count <= error_print_limit)
      $display("BENCH FAIL at %0.3f ns, CK_ROOT edge %0d: %s", now_ns, now_edge, message);
  endfunction

  // random numbers, the same in every simulator
  class cpb_rng;
    bit [63:0] state;

    function new(bit [63:0] seed);
      state = seed ^ 64'h9E37_79B9_7F4A_7C15;
      if (state == 0)
        state = 64'h1;
      void'(next());
    endfunction

    function bit [63:0] next();
      state ^= state >> 12;
      state ^= state << 25;
      state ^= state >> 27;
      return state * 64'h2545_F491_4F6C_DD1D;
    endfunction

    function int unsigned below(int unsigned limit);
      bit [63:0] value;
      if (limit == 0)
        return 0;
      value = next();
      return int'(value[63:32] % limit);
    endfunction

    function bit chance(int unsigned per_mille);
      return below(1000) < per_mille;
    endfunction
  endclass

  // flit check value
  bit [31:0] crc_table [256];

  function automatic void crc_init();
    for (int index = 0; index < 256; index++) begin
      bit [31:0] value;
      value = 32'(index) << 24;
      for (int step = 0; step < 8; step++)
        value = value[31] ? ((value << 1) ^ CRC_POLY) : (value << 1);
      crc_table[index] = value;
    end
  endfunction

  function automatic bit [31:0] flit_crc(bit [FLIT_W-1:0] flit);
    bit [31:0] value;
    bit [7:0] byte_in;
    bit [7:0] reversed;
    value = CRC_INIT;
    flit[FLIT_W-1:CRC_LSB] = '0;
    for (int index = 0; index < FLIT_W / 8; index++) begin
      byte_in = flit[8*index +: 8];
      for (int bit_index = 0; bit_index < 8; bit_index++)
        reversed[7 - bit_index] = byte_in[bit_index];
      value = (value << 8) ^ crc_table[value[31:24] ^ reversed];
    end
    return value;
  endfunction

  function automatic bit [31:0] flit_crc_serial(bit [FLIT_W-1:0] flit);
    bit [31:0] value;
    bit feedback;
    value = CRC_INIT;
    for (int index = 0; index < FLIT_W; index++) begin
      feedback = value[31] ^ (index < CRC_LSB ? flit[index] : 1'b0);
      value = (value << 1) ^ (feedback ? CRC_POLY : 32'h0);
    end
    return value;
  endfunction

  function automatic bit [FLIT_W-1:0] seal(bit [FLIT_W-1:0] flit);
    flit[FLIT_W-1:CRC_LSB] = flit_crc(flit);
    return flit;
  endfunction

  function automatic bit crc_good(bit [FLIT_W-1:0] flit);
    return flit[FLIT_W-1:CRC_LSB] == flit_crc(flit);
  endfunction

  // far acknowledgement words
  function automatic bit [63:0] make_word(bit ack, bit [7:0] ack_seq, bit nak, bit [7:0] nak_seq,
                                          bit [7:0] reserved_low, bit [7:0] reserved_high);
    bit [31:0] low;
    low = {reserved_high, nak_seq, ack_seq, reserved_low[5:0], nak, ack};
    return {~low, low};
  endfunction

  // port configuration, as the registers hold it
  typedef struct packed {
    bit [NUM_VC-1:0][3:0] base;
    bit [NUM_VC-1:0][3:0] size;
    bit [4:0]             credit_init;
    bit [7:0]             link_seq_init;
  } port_cfg_t;

  typedef bit [3:0] credit_list_t [$];

  function automatic void count_slots(port_cfg_t cfg, output int region_slots [NUM_VC], output int shared_slots);
    bit [15:0] claimed;
    int size;
    claimed = '0;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      region_slots[vc] = 0;
      size = (cfg.size[vc] == 0) ? 1 : int'(cfg.size[vc]);
      for (int slot = int'(cfg.base[vc]); slot < int'(cfg.base[vc]) + size && slot < SLOTS; slot++) begin
        if (!claimed[slot]) begin
          claimed[slot] = 1;
          region_slots[vc]++;
        end
      end
    end
    shared_slots = SLOTS - $countones(claimed);
  endfunction

  // initial credits in the order of the interface: reserved by channel, then shared
  function automatic credit_list_t initial_credits(port_cfg_t cfg);
    credit_list_t credits;
    int region_slots [NUM_VC];
    int shared_slots;
    int shared_init;
    count_slots(cfg, region_slots, shared_slots);
    shared_init = (int'(cfg.credit_init) < shared_slots) ? int'(cfg.credit_init) : shared_slots;
    for (int vc = 0; vc < NUM_VC; vc++)
      for (int count = 0; count < region_slots[vc]; count++)
        credits.push_back({1'b0, 3'(vc)});
    for (int count = 0; count < shared_init; count++)
      credits.push_back(4'b1000);
    return credits;
  endfunction

  function automatic port_cfg_t default_cfg();
    port_cfg_t cfg;
    for (int vc = 0; vc < NUM_VC; vc++) begin
      cfg.base[vc] = 4'(vc);
      cfg.size[vc] = 4'd1;
    end
    cfg.credit_init = 5'(SLOTS - NUM_VC);
    cfg.link_seq_init = 8'd0;
    return cfg;
  endfunction

  // one edge of CK_ROOT as the bench sees it
  typedef struct packed {
    longint cycle;
    bit     d4;
    bit     checks;
    bit     live;
    bit     reset_begin;
    bit     die_quiet;
    bit     pcs_quiet;
    bit     fall_ok;
    int     since_e0;
    bit     four_state;
  } tick_t;

  typedef struct packed {
    logic               flit_ready;
    logic               retry_valid;
    logic [SEQ_W-1:0]   retry_seq;
    logic               credit_valid;
    logic [VC_W-1:0]    credit_vc;
    logic               credit_shared;
    logic [PCS_W-1:0]   tx_data;
    logic               tx_valid;
  } port_out_t;

  typedef struct packed {
    logic [BEAT_W-1:0]  flit_data;
    logic               flit_valid;
    logic               tx_ready;
    logic [63:0]        ack_word;
    logic               ack_valid;
  } port_in_t;

  typedef struct packed {
    bit [7:0] seq;
    longint   deadline;
  } retry_t;

  typedef struct packed {
    longint link;
    longint due;
  } ack_due_t;

  // how an acknowledgement word enters the ack to credit figure
  localparam bit [1:0] MEASURE_NONE = 2'd0;
  localparam bit [1:0] MEASURE_YES = 2'd1;
  localparam bit [1:0] MEASURE_HELD = 2'd2;
  localparam bit [1:0] MEASURE_REPLAY = 2'd3;

  typedef struct packed {
    bit       shared;
    bit [2:0] vc;
    bit [1:0] measure;
    longint   cycle;
    longint   link;
  } owed_t;

  typedef struct packed {
    longint cycle;
    int     latency;
  } held_t;

  typedef struct packed {
    longint    cycle;
    bit        valid;
    bit [63:0] word;
  } far_state_t;

  typedef struct packed {
    int gap;
    int corrupt;
    int value;
    bit again;
    int align;
  } plan_t;

  // where a planned flit's last beat falls against CK_D2
  localparam int ALIGN_ANY = 0;
  localparam int ALIGN_D2_EDGE = 1;
  localparam int ALIGN_BETWEEN = 2;

  // a far word sampled on the edge that takes beat 0 of a new flit, naming that flit
  localparam int START_NONE = 0;
  localparam int START_ACK = 1;
  localparam int START_NAK = 2;

  localparam int CORRUPT_NONE = 0;
  localparam int CORRUPT_PAYLOAD = 1;
  localparam int CORRUPT_CRC = 2;
  localparam int CORRUPT_SEQ = 3;
  localparam int CORRUPT_SHARED = 4;
  localparam int CORRUPT_VC = 5;

  // one reading of the replays in progress, a state per NAK acted on, oldest first
  class cpb_replay_reading;
    longint floor [$];
    longint since [$];
    bit     active [$];
    int     old_order;

    function cpb_replay_reading copy();
      cpb_replay_reading twin;
      twin = new();
      twin.floor = floor;
      twin.since = since;
      twin.active = active;
      twin.old_order = old_order;
      return twin;
    endfunction

    function bit same(cpb_replay_reading other);
      return floor == other.floor && active == other.active && old_order == other.old_order;
    endfunction

    function void drop_before(int index);
      for (int count = 0; count < index; count++) begin
        void'(floor.pop_front());
        void'(since.pop_front());
        void'(active.pop_front());
      end
    endfunction
  endclass

  // a replay runs upwards from NAK_SEQ and jumps only over acknowledged flits. it restarts from the
  // acknowledged point after the current flit, so a flit sent as new just after the NAK can come
  // again. the far side cannot always tell the old order from the new, so every reading that
  // these rules allow is kept and a flit fails only when no reading takes it
  class cpb_replay_order;
    cpb_replay_reading readings [$];

    function new();
      clear();
    endfunction

    function void clear();
      cpb_replay_reading empty;
      empty = new();
      empty.old_order = 0;
      readings.delete();
      readings.push_back(empty);
    endfunction

    function bit pending();
      foreach (readings[index])
        if (readings[index].floor.size() > 0)
          return 1;
      return 0;
    endfunction

    function void nak(longint number, longint cycle);
      foreach (readings[index]) begin
        readings[index].floor.push_back(number);
        readings[index].since.push_back(cycle);
        readings[index].active.push_back(0);
        readings[index].old_order = 0;
      end
    endfunction

    function void keep(ref cpb_replay_reading next [$], input cpb_replay_reading reading);
      foreach (next[index])
        if (next[index].same(reading))
          return;
      if (next.size() < 32)
        next.push_back(reading);
    endfunction

    // returns 0 when no reading allows the flit
    function bit flit(longint link, longint start, longint next_new, longint head);
      cpb_replay_reading next [$];
      cpb_replay_reading reading;
      cpb_replay_reading twin;
      int last;
      bit after_nak;
      foreach (readings[index]) begin
        reading = readings[index];
        last = reading.floor.size() - 1;
        if (last < 0) begin
          if (link == next_new)
            keep(next, reading);
          continue;
        end
        // a beat 0 on the edge that samples the NAK is not yet sent for it, as for any far word
        after_nak = start >= reading.since[last];
        if (link < next_new) begin
          for (int state = 0; state <= last; state++) begin
            if (!(link >= reading.floor[state] && (link == reading.floor[state] || head >= link)))
              continue;
            twin = reading.copy();
            if (state < last && after_nak)
              twin.old_order++;
            if (state == last)
              twin.old_order = 0;
            if (twin.old_order > REPLAY_OLD_ORDER_MAX)
              continue;
            twin.drop_before(state);
            twin.floor[0] = link + 1;
            twin.active[0] = 1;
            keep(next, twin);
          end
        end else if (reading.active[last]) begin
          // a running replay is over once it reached the new flits or all it had left is acknowledged
          if (reading.floor[last] >= next_new || head >= next_new) begin
            twin = new();
            twin.old_order = 0;
            keep(next, twin);
          end
        end else begin
          // a replay that has not started is skipped as a whole, or this flit still follows the
          // old order. a flit begun before the NAK was outstanding then and must come again
          if (head >= next_new && after_nak) begin
            twin = new();
            twin.old_order = 0;
            keep(next, twin);
          end
          twin = reading.copy();
          if (after_nak)
            twin.old_order++;
          if (twin.old_order <= REPLAY_OLD_ORDER_MAX)
            keep(next, twin);
        end
      end
      if (next.size() == 0) begin
        clear();
        return 0;
      end
      readings = next;
      return 1;
    endfunction

    function string describe();
      string text;
      text = "";
      foreach (readings[index]) begin
        text = {text, " ["};
        foreach (readings[index].floor[state])
          text = {text, $sformatf(" from %0d%s", readings[index].floor[state],
                                  readings[index].active[state] ? " running" : "")};
        text = {text, $sformatf(" old %0d]", readings[index].old_order)};
      end
      return text;
    endfunction
  endclass

  class cpb_port_env;
    int     port;
    cpb_rng rng;
    string  name;
    bit     trace;

    // die traffic
    bit          traffic_on;
    bit          endless [NUM_VC];
    int          backlog [NUM_VC];
    int unsigned beat_gap_pm;
    int unsigned flit_gap_pm;
    int unsigned flit_gap_max;
    int unsigned corrupt_pm;
    int unsigned react_flits;
    int unsigned resend_delay;
    bit          duplicate_resend;
    plan_t       plan [$];

    // far side
    int unsigned rt;
    int unsigned rt_jitter;
    int unsigned ready_pm;
    int unsigned stall_pm;
    int unsigned stall_max;
    int          stall_left;
    int unsigned far_nak_pm;
    int unsigned bad_check_pm;
    int unsigned stale_pm;
    bit          ack_hold;
    bit          reserved_noise;
    bit [64:0]   word_plan [$];
    bit          nak_next_new_flit;
    bit          repeat_state;
    bit          no_send_after_free;
    int          start_word;
    longint      start_word_cycle;
    longint      start_word_link;
    bit          start_word_hit;
    far_state_t  state_history [$];

    // configuration of the next fetch, and the one in force. an open fetch is judged by the test
    // from the initial credits that arrive
    port_cfg_t cfg_next;
    port_cfg_t cfg;
    bit        cfg_open;
    bit [3:0]  init_seen [$];
    int        region_slots [NUM_VC];
    int        shared_slots;
    int        shared_init;

    // initial credits
    bit [3:0]  init_expected [$];
    bit        init_phase;
    int        init_count;
    longint    init_start_cycle;
    int        reserved_held [NUM_VC];
    int        shared_held;

    // die adapter
    bit [FLIT_W-1:0] die_store [SEQ_MOD];
    longint    next_seq;
    longint    send_seq;
    bit        resend_request;
    longint    resend_from;
    longint    resend_not_before;
    int        react_left;
    bit        resend_running;
    longint    resend_start;
    bit        cur_active;
    bit [FLIT_W-1:0] cur_data;
    longint    cur_seq;
    int        cur_beat;
    longint    cur_header_cycle;
    bit        cur_early;
    bit        cur_doomed;
    bit        cur_matched;
    bit        cur_stored;
    int        gap_left;
    bit        drive_valid;
    bit [BEAT_W-1:0] drive_data;
    int        drive_beat;
    bit        ready_last;
    bit        ready_seen;
    bit        ready_prior;
    bit        ready_early_seen;
    longint    ready_rise_cycle;
    int        round_robin;
    longint    serial;
    int unsigned vc_sent [NUM_VC];
    int unsigned vc_wait_max [NUM_VC];
    longint    vc_wait_since [NUM_VC];

    // ingress reference
    longint    expected;
    bit        failed_live;
    bit        releasing;
    bit [3:0]  releasing_kind;
    int        free_reserved [NUM_VC];
    int        free_shared;
    bit        prev_valid;
    longint    prev_last_cycle;
    bit        prev_last_d2;
    longint    e0_cycle;
    longint    bad_end_cycles [$];
    longint    retry_cycles [$];
    bit [FLIT_W-1:0] commit_data [$];
    retry_t    retry_expect [$];

    // pcs sink and far side
    logic [PCS_W-1:0] tx_data_last;
    bit        tx_valid_last;
    logic      tx_valid_seen;
    bit        tx_seen;
    bit        ready_true;
    bit [63:0] word_true;
    bit        word_valid_true;
    int        rx_beat;
    bit [FLIT_W-1:0] rx_flit;
    longint    rx_start_cycle;
    bit        rx_new_in_flight;
    bit [FLIT_W-1:0] link_data [SEQ_MOD];
    bit [3:0]  link_kind [SEQ_MOD];
    longint    next_new;
    longint    head;
    cpb_replay_order order;
    longint    rx_want;
    ack_due_t  ack_queue [$];
    longint    last_due;
    bit        nak_pending;
    longint    nak_link;
    longint    nak_due;
    longint    nak_sent_cycle;
    bit        nak_waiting;
    owed_t     owed [$];
    longint    freed_upto;
    int unsigned retries_seen;
    bit [3:0]  credits_returned [$];
    int        ack_credit_max;
    longint    last_word_credited;
    int        ack_credit_words;
    int        ack_replay_words;
    held_t     held_latency [$];
    longint    rx_last_end;
    int unsigned nak_again;
    int        replay_words_skipped;

    // counters since the last rst_n, with event times for reads in traffic
    int unsigned flits_in;
    int unsigned flits_out;
    int unsigned crc_errors;
    int unsigned replays;
    int unsigned link_errors;
    longint    ev_in [$];
    longint    ev_crc [$];
    longint    ev_out [$];
    longint    ev_replay [$];
    longint    ev_replay_maybe [$];
    longint    ev_link [$];

    // throughput window
    longint    window_start;
    longint    window_end;
    longint    window_first;
    longint    window_last;
    int        window_flits;
    longint    last_progress;

    function new(int port_index, bit [63:0] seed);
      port = port_index;
      name = $sformatf("port %0d", port_index);
      trace = 0;
      rng = new(seed + 64'(port_index) * 64'h1000_0000_0001);
      traffic_on = 0;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        endless[vc] = 0;
        backlog[vc] = 0;
        vc_sent[vc] = 0;
        vc_wait_max[vc] = 0;
        vc_wait_since[vc] = -1;
      end
      beat_gap_pm = 0;
      flit_gap_pm = 0;
      flit_gap_max = 0;
      corrupt_pm = 0;
      react_flits = 0;
      resend_delay = 0;
      duplicate_resend = 0;
      rt = 200;
      rt_jitter = 0;
      ready_pm = 1000;
      stall_pm = 0;
      stall_max = 0;
      stall_left = 0;
      far_nak_pm = 0;
      bad_check_pm = 0;
      stale_pm = 0;
      ack_hold = 0;
      reserved_noise = 0;
      nak_next_new_flit = 0;
      repeat_state = 0;
      no_send_after_free = 0;
      start_word = START_NONE;
      start_word_cycle = -1;
      start_word_link = -1;
      start_word_hit = 0;
      cfg_open = 0;
      cfg_next = default_cfg();
      cfg = cfg_next;
      window_start = -1;
      window_end = -1;
      ack_credit_max = 0;
      ack_credit_words = 0;
      ack_replay_words = 0;
      nak_again = 0;
      serial = 0;
      tx_data_last = '0;
      tx_valid_last = 0;
      tx_valid_seen = 1'b0;
      tx_seen = 0;
      order = new();
      reset_models(0);
    endfunction

    // every model state that rst_n clears
    function void reset_models(longint cycle);
      next_seq = 0;
      send_seq = 0;
      resend_request = 0;
      resend_from = 0;
      resend_not_before = 0;
      react_left = 0;
      resend_running = 0;
      resend_start = 0;
      cur_active = 0;
      cur_data = '0;
      cur_seq = 0;
      cur_beat = 0;
      cur_header_cycle = 0;
      gap_left = 0;
      drive_valid = 0;
      drive_data = '0;
      drive_beat = 0;
      ready_last = 0;
      ready_seen = 0;
      ready_early_seen = 0;
      round_robin = 0;
      plan.delete();
      expected = 0;
      failed_live = 0;
      releasing = 0;
      releasing_kind = 0;
      prev_valid = 0;
      prev_last_cycle = 0;
      prev_last_d2 = 0;
      bad_end_cycles.delete();
      retry_cycles.delete();
      commit_data.delete();
      retry_expect.delete();
      init_expected.delete();
      init_seen.delete();
      init_phase = 0;
      init_count = 0;
      init_start_cycle = -1;
      for (int vc = 0; vc < NUM_VC; vc++) begin
        reserved_held[vc] = 0;
        free_reserved[vc] = 0;
        vc_wait_since[vc] = -1;
      end
      shared_held = 0;
      free_shared = 0;
      ready_true = 1;
      stall_left = 0;
      word_true = '0;
      word_valid_true = 0;
      rx_beat = 0;
      rx_flit = '0;
      rx_start_cycle = 0;
      rx_new_in_flight = 0;
      next_new = 0;
      head = 0;
      if (order != null)
        order.clear();
      rx_want = 0;
      ack_queue.delete();
      last_due = 0;
      nak_pending = 0;
      nak_link = 0;
      nak_due = 0;
      nak_sent_cycle = 0;
      nak_waiting = 0;
      owed.delete();
      freed_upto = 0;
      retries_seen = 0;
      credits_returned.delete();
      state_history.delete();
      last_word_credited = -1;
      held_latency.delete();
      rx_last_end = cycle;
      word_plan.delete();
      flits_in = 0;
      flits_out = 0;
      crc_errors = 0;
      replays = 0;
      link_errors = 0;
      ev_in.delete();
      ev_crc.delete();
      ev_out.delete();
      ev_replay.delete();
      ev_replay_maybe.delete();
      ev_link.delete();
      last_progress = cycle;
    endfunction

    // configuration that the port takes at the end of reset
    function void take_config(longint cycle);
      apply_config(cfg_next);
      init_expected = initial_credits(cfg);
      init_phase = !cfg_open;
      init_start_cycle = cycle;
    endfunction

    function void apply_config(port_cfg_t fetched);
      cfg = fetched;
      count_slots(cfg, region_slots, shared_slots);
      shared_init = (int'(cfg.credit_init) < shared_slots) ? int'(cfg.credit_init) : shared_slots;
      for (int vc = 0; vc < NUM_VC; vc++)
        free_reserved[vc] = region_slots[vc];
      free_shared = shared_slots;
      next_new = longint'(cfg.link_seq_init);
      head = next_new;
      freed_upto = next_new;
      rx_want = next_new;
      order.clear();
    endfunction

    // the fetch that the test judged from the initial credits, with the die's credits kept
    function void settle_config(port_cfg_t fetched);
      apply_config(fetched);
      cfg_next = fetched;
      cfg_open = 0;
      init_phase = 0;
      init_expected.delete();
    endfunction

    // link numbers wrap at 8 bits, the bench counts them without wrapping
    function longint unwrap(bit [7:0] link_value, longint reference);
      bit [7:0] offset;
      offset = link_value - reference[7:0];
      return reference + longint'(offset);
    endfunction

    function longint unwrap_near(bit [7:0] link_value, longint reference);
      bit signed [7:0] offset;
      offset = signed'(link_value - reference[7:0]);
      return reference + longint'(offset);
    endfunction

    // die adapter
    function bit [FLIT_W-1:0] make_flit(longint seq, int vc, bit shared);
      bit [FLIT_W-1:0] flit;
      for (int word = 0; word < FLIT_W / 64; word++)
        flit[64*word +: 64] = rng.next();
      flit[SEQ_LSB +: SEQ_W] = seq[7:0];
      flit[VC_LSB +: 3] = 3'(vc);
      flit[SHARED_BIT] = shared;
      flit[47:16] = {2'(port), 30'(serial)};
      serial++;
      return seal(flit);
    endfunction

    function bit pick_channel(output int vc, output bit shared);
      int candidate;
      for (int offset = 0; offset < NUM_VC; offset++) begin
        candidate = (round_robin + offset) % NUM_VC;
        if (!endless[candidate] && backlog[candidate] == 0)
          continue;
        if (reserved_held[candidate] > 0) begin
          vc = candidate;
          shared = 0;
          round_robin = (candidate + 1) % NUM_VC;
          return 1;
        end
        if (shared_held > 0) begin
          vc = candidate;
          shared = 1;
          round_robin = (candidate + 1) % NUM_VC;
          return 1;
        end
      end
      return 0;
    endfunction

    function void add_backlog(int vc, int count, longint cycle);
      if (backlog[vc] == 0 && count > 0)
        vc_wait_since[vc] = cycle;
      backlog[vc] += count;
    endfunction

    function bit [FLIT_W-1:0] corrupt(bit [FLIT_W-1:0] flit, int kind, int value, longint compare);
      int position;
      bit [7:0] link_value;
      case (kind)
        CORRUPT_SHARED:
          flit[SHARED_BIT] = ~flit[SHARED_BIT];
        CORRUPT_VC: begin
          if (value < 0 || value >= NUM_VC || 3'(value) == flit[VC_LSB +: 3])
            value = (int'(flit[VC_LSB +: 3]) + 1 + int'(rng.below(NUM_VC - 1))) % NUM_VC;
          flit[VC_LSB +: 3] = 3'(value);
        end
        CORRUPT_CRC: begin
          position = CRC_LSB + int'(rng.below(32));
          flit[position] = ~flit[position];
        end
        CORRUPT_SEQ: begin
          // the number reads as another one: the expected one, the one after, or any other
          case (rng.below(3))
            0: link_value = compare[7:0];
            1: link_value = compare[7:0] + 8'd1;
            default: link_value = flit[7:0] ^ 8'(1 << rng.below(8));
          endcase
          if (link_value == flit[7:0])
            link_value = link_value ^ 8'h80;
          flit[7:0] = link_value;
        end
        default: begin
          for (int count = 0; count <= int'(rng.below(3)); count++) begin
            position = 12 + int'(rng.below(CRC_LSB - 12));
            flit[position] = ~flit[position];
          end
        end
      endcase
      return flit;
    endfunction

    // the number a header at this edge is compared with
    function longint compare_number(longint header_cycle);
      bit early;
      early = prev_valid && header_cycle - prev_last_cycle <= longint'(EARLY_WINDOW_LAST);
      return expected + longint'(early && failed_live);
    endfunction

    // CK_D2 rises on E3, E5 and every second CK_ROOT edge after
    function bit on_d2_edge(longint cycle);
      return ((cycle - e0_cycle) % 2) == 1;
    endfunction

    function bit flit_end_on_d2(longint header_cycle);
      return on_d2_edge(header_cycle + DIE_BEATS - 1);
    endfunction

    function bit new_flit_possible();
      if (!traffic_on)
        return 0;
      for (int vc = 0; vc < NUM_VC; vc++)
        if ((endless[vc] || backlog[vc] > 0) && (reserved_held[vc] > 0 || shared_held > 0))
          return 1;
      return 0;
    endfunction

    // a bad header claims a slot that no credit stands for. whether such a slot is free on the
    // header's edge depends on when the block frees an acknowledged flit, which the ports show
    // only as its credit a few cycles later, so the die claims a kind only while no
    // acknowledged flit of that kind still owes its credit
    function bit claim_unsettled(int kind, int value, int vc, bit shared, bit resend, longint seq);
      bit [3:0] claimed;
      bit [FLIT_W-1:0] original;
      if (resend) begin
        original = die_store[seq % SEQ_MOD];
        vc = int'(original[VC_LSB +: 3]);
        shared = original[SHARED_BIT];
      end
      if (kind == CORRUPT_SHARED)
        claimed = {~shared, 3'(vc)};
      else if (value >= 0 && value < NUM_VC && value != vc)
        claimed = {shared, 3'(value)};
      else
        return 1;
      foreach (owed[index])
        if ({owed[index].shared, owed[index].vc} == claimed || (claimed[3] && owed[index].shared))
          return 1;
      return 0;
    endfunction

    // start a flit if the die has one and may send it now
    function bit start_flit(longint header_cycle);
      bit resend;
      int vc;
      bit shared;
      longint seq;
      bit [FLIT_W-1:0] data;
      plan_t step;
      int kind;
      bit again;
      longint compare;

      if (resend_request && header_cycle >= resend_not_before && (react_left == 0 || !new_flit_possible())) begin
        send_seq = resend_from;
        resend_request = 0;
        resend_running = 1;
        resend_start = resend_from;
      end
      if (resend_running && send_seq >= next_seq) begin
        resend_running = 0;
        if (duplicate_resend) begin
          duplicate_resend = 0;
          send_seq = resend_start;
          resend_running = 1;
        end
      end

      step.gap = 0;
      step.corrupt = CORRUPT_NONE;
      step.value = -1;
      step.again = 0;
      step.align = ALIGN_ANY;
      if (plan.size() > 0)
        step = plan[0];

      // a planned copy of the last new flit, sent before any retry asks for it
      again = step.again && next_seq > 0;
      resend = again || send_seq < next_seq;
      if (!resend) begin
        if (!traffic_on)
          return 0;
        if (!pick_channel(vc, shared))
          return 0;
      end

      if (plan.size() == 0 && corrupt_pm > 0 && rng.chance(corrupt_pm)) begin
        step.corrupt = CORRUPT_PAYLOAD + int'(rng.below(5));
        step.value = int'(rng.below(NUM_VC));
      end
      if (step.gap > 0) begin
        plan[0].gap = 0;
        gap_left = step.gap - 1;
        return 0;
      end
      if (step.align != ALIGN_ANY && flit_end_on_d2(header_cycle) != (step.align == ALIGN_D2_EDGE))
        return 0;

      if (again)
        seq = next_seq - 1;
      else
        seq = resend ? send_seq : next_seq;
      compare = compare_number(header_cycle);
      kind = step.corrupt;
      // a copy of a committed flit must not claim a slot, so its number only breaks away from
      // the compared one
      if (kind == CORRUPT_SEQ && seq < compare)
        kind = CORRUPT_PAYLOAD;
      if ((kind == CORRUPT_SHARED || kind == CORRUPT_VC) && claim_unsettled(kind, step.value, vc, shared, resend, seq))
        kind = CORRUPT_PAYLOAD;

      if (plan.size() > 0)
        void'(plan.pop_front());
      if (resend) begin
        data = die_store[seq % SEQ_MOD];
        if (!again)
          send_seq++;
      end else begin
        data = make_flit(seq, vc, shared);
        die_store[seq % SEQ_MOD] = data;
        if (shared)
          shared_held--;
        else
          reserved_held[vc]--;
        if (!endless[vc]) begin
          backlog[vc]--;
          if (vc_wait_since[vc] >= 0 && header_cycle - vc_wait_since[vc] > longint'(vc_wait_max[vc]))
            vc_wait_max[vc] = int'(header_cycle - vc_wait_since[vc]);
          vc_wait_since[vc] = (backlog[vc] > 0) ? header_cycle : -1;
        end
        vc_sent[vc]++;
        next_seq++;
        send_seq = next_seq;
        if (resend_request && react_left > 0)
          react_left--;
      end
      if (kind != CORRUPT_NONE)
        data = corrupt(data, kind, step.value, compare);
      cur_active = 1;
      cur_data = data;
      cur_seq = seq;
      cur_beat = 0;
      cur_header_cycle = header_cycle;
      return 1;
    endfunction

    // ingress reference: the header is compared and its
    // slot claimed when beat 0 arrives, and the flit is decided when beat 15 arrives
    function void flit_header(longint cycle);
      bit [7:0] seq;
      bit [2:0] vc;
      bit shared;
      bit slot_held;
      seq = cur_data[SEQ_LSB +: 8];
      vc = cur_data[VC_LSB +: 3];
      shared = cur_data[SHARED_BIT];
      cur_header_cycle = cycle;
      cur_early = prev_valid && cycle - prev_last_cycle <= longint'(EARLY_WINDOW_LAST);
      cur_doomed = cur_early && failed_live;
      cur_matched = seq == 8'(expected + longint'(cur_doomed));

      // the slot of a flit that failed is still held one edge past the early window when its last
      // beat was taken on a CK_D2 edge
      slot_held = cur_early || (prev_valid && cycle - prev_last_cycle == longint'(EARLY_WINDOW_LAST + 1) && prev_last_d2);
      if (!slot_held && releasing)
        release_slot();
      cur_stored = 0;
      if (cur_matched) begin
        if (shared && free_shared > 0) begin
          free_shared--;
          cur_stored = 1;
        end else if (!shared && vc < NUM_VC && free_reserved[vc] > 0) begin
          free_reserved[vc]--;
          cur_stored = 1;
        end
      end
      if (releasing)
        release_slot();
    endfunction

    function void flit_verdict(longint cycle);
      bit [7:0] seq;
      bit [2:0] vc;
      bit shared;
      bit bad;
      bit committed;
      retry_t request;

      seq = cur_data[SEQ_LSB +: 8];
      vc = cur_data[VC_LSB +: 3];
      shared = cur_data[SHARED_BIT];
      bad = !crc_good(cur_data) || (cur_matched && !cur_stored);
      committed = cur_matched && cur_stored && !bad && !cur_doomed;
      if (trace)
        $display("trace %s edge %0d: die flit seq %0d vc %0d %s header %0d%s, %s%s%s, expected %0d",
                 name, cycle, seq, vc, shared ? "shared" : "reserved", cur_header_cycle, cur_early ? " early" : "",
                 cur_matched ? "matched" : "other number", cur_stored ? " with slot" : "",
                 bad ? " bad" : (committed ? " committed" : " dropped"), expected);
      if (bad) begin
        crc_errors++;
        ev_crc.push_back(cycle);
        bad_end_cycles.push_back(cycle);
        request.seq = expected[7:0];
        request.deadline = cycle + RETRY_LATENCY_MAX;
        retry_expect.push_back(request);
      end
      if (committed) begin
        flits_in++;
        ev_in.push_back(cycle);
        expected++;
        commit_data.push_back(cur_data);
      end else if (cur_stored && cur_doomed) begin
        // dropped behind a failed flit: its slot was released on that flit's verdict
        if (shared)
          free_shared++;
        else
          free_reserved[vc]++;
      end else if (cur_stored) begin
        releasing = 1;
        releasing_kind = {shared, vc};
      end
      failed_live = cur_matched && cur_stored && bad && !cur_doomed;
      prev_valid = 1;
      prev_last_cycle = cycle;
      prev_last_d2 = on_d2_edge(cycle);
    endfunction

    function void release_slot();
      if (releasing_kind[3])
        free_shared++;
      else
        free_reserved[releasing_kind[2:0]]++;
      releasing = 0;
    endfunction

    // credits arriving at the die
    function void take_credit(longint cycle, bit [2:0] vc, bit shared);
      bit [3:0] kind;
      int found;
      int latency;
      held_t held;
      kind = {shared, vc};
      if (trace)
        $display("trace %s edge %0d: credit channel %0d %s", name, cycle, vc, shared ? "shared" : "reserved");
      if (vc >= NUM_VC) begin
        fail($sformatf("%s: credit for channel %0d, which does not exist", name, vc));
        return;
      end
      if (cfg_open) begin
        init_seen.push_back(kind);
        init_count++;
      end else if (init_phase && init_expected.size() > 0 && init_expected[0] == kind) begin
        void'(init_expected.pop_front());
        init_count++;
        if (init_expected.size() == 0)
          init_phase = 0;
      end else begin
        // returned credits follow commit order
        found = -1;
        if (owed.size() > 0 && owed[0].shared == shared && owed[0].vc == vc)
          found = 0;
        else if (owed.size() > 0)
          fail($sformatf("%s: credit channel %0d %s out of commit order, link flit %0d owes channel %0d %s",
                         name, vc, shared ? "shared" : "reserved", owed[0].link, owed[0].vc,
                         owed[0].shared ? "shared" : "reserved"));
        if (found < 0) begin
          if (init_phase)
            fail($sformatf("%s: initial credit out of order, got channel %0d %s, expected channel %0d %s",
                           name, vc, shared ? "shared" : "reserved", init_expected[0][2:0],
                           init_expected[0][3] ? "shared" : "reserved"));
          else
            fail($sformatf("%s: credit channel %0d %s that no acknowledged flit owes", name, vc,
                           shared ? "shared" : "reserved"));
          return;
        end
        if (owed[found].cycle > last_word_credited) begin
          last_word_credited = owed[found].cycle;
          latency = int'(cycle - owed[found].cycle);
          held.cycle = owed[found].cycle;
          held.latency = latency;
          case (owed[found].measure)
            MEASURE_YES: judge_latency(held.cycle, latency);
            MEASURE_HELD: held_latency.push_back(held);
            MEASURE_REPLAY: ack_replay_words++;
            default: ;
          endcase
        end
        freed_upto = owed[found].link + 1;
        credits_returned.push_back(kind);
        owed.delete(found);
      end
      if (shared)
        shared_held++;
      else
        reserved_held[vc]++;
      if (cfg_open)
        return;
      if (shared && shared_held > shared_init)
        fail($sformatf("%s: die holds %0d shared credits, more than the %0d configured", name,
                       shared_held, shared_init));
      if (!shared && reserved_held[vc] > region_slots[vc])
        fail($sformatf("%s: die holds %0d reserved credits of channel %0d, more than its %0d slots",
                       name, reserved_held[vc], vc, region_slots[vc]));
    endfunction

    function void judge_latency(longint sampled, int latency);
      ack_credit_words++;
      if (latency > ack_credit_max)
        ack_credit_max = latency;
      if (latency > ACK_CREDIT_MAX)
        fail($sformatf("%s: ack to credit took %0d CK_ROOT cycles (ack sampled at edge %0d)",
                       name, latency, sampled));
    endfunction

    // the replays have ended with beat 3 of their last copy, which left at edge last_copy. words
    // sampled up to that edge are left out of the ack to credit figure, later ones are measured
    function void replay_closed(longint last_copy);
      foreach (held_latency[index])
        if (held_latency[index].cycle > last_copy)
          judge_latency(held_latency[index].cycle, held_latency[index].latency);
        else
          ack_replay_words++;
      held_latency.delete();
      foreach (owed[index])
        if (owed[index].measure == MEASURE_HELD)
          owed[index].measure = (owed[index].cycle > last_copy) ? MEASURE_YES : MEASURE_REPLAY;
    endfunction

    // words kept out of the figure once their credits are back, with those of a replay whose end
    // is not yet seen
    function int words_in_replays();
      return ack_replay_words + held_latency.size();
    endfunction

    // far side: acknowledge flits into the die's credit books
    function void acknowledge(longint upto, longint cycle, bit [1:0] measure);
      owed_t entry;
      while (head < upto) begin
        if (head >= next_new + longint'(rx_new_in_flight)) begin
          fail($sformatf("%s: bench error, acknowledged link %0d before it arrived", name, head));
          head = upto;
          break;
        end
        entry.vc = link_kind[head % SEQ_MOD][2:0];
        entry.shared = link_kind[head % SEQ_MOD][3];
        entry.measure = measure;
        entry.cycle = cycle;
        entry.link = head;
        owed.push_back(entry);
        // the reference frees the slot here, before the credit, so the die never runs ahead of it
        if (entry.shared)
          free_shared++;
        else
          free_reserved[entry.vc]++;
        head++;
      end
    endfunction

    function bit replay_active();
      return order.pending();
    endfunction

    // the block's decision on a word that it sampled at a CK_D4 edge
    function void word_sampled(bit [63:0] word, longint cycle);
      longint sent;
      longint number;
      bit [1:0] measure;
      if (trace)
        $display("trace %s edge %0d: word ack %b %0d nak %b %0d check %b, head %0d next new %0d in flight %b",
                 name, cycle, word[ACK_BIT], word[ACK_SEQ_LSB +: 8], word[NAK_BIT], word[NAK_SEQ_LSB +: 8],
                 word[63:32] == ~word[31:0], head, next_new, rx_new_in_flight);
      if (word[63:32] != ~word[31:0]) begin
        link_errors++;
        ev_link.push_back(cycle);
        return;
      end
      sent = next_new + longint'(rx_new_in_flight);
      // a word sampled while a replay may still be resending is measured only once the replay is
      // known to have ended before it
      measure = replay_active() ? MEASURE_HELD : MEASURE_YES;
      if (word[NAK_BIT]) begin
        number = unwrap(word[NAK_SEQ_LSB +: 8], head);
        // until the fetch has loaded LINK_SEQ_INIT the block may take it as 0, so a NAK of either
        // number may or may not count. nothing is outstanding yet
        if (!ready_prior && (word[NAK_SEQ_LSB +: 8] == 8'h00 || word[NAK_SEQ_LSB +: 8] == cfg.link_seq_init)) begin
          ev_replay_maybe.push_back(cycle);
          return;
        end
        if (number <= sent) begin
          replays++;
          ev_replay.push_back(cycle);
          acknowledge(number, cycle, MEASURE_NONE);
          if (number < sent)
            order.nak(number, cycle);
        end
      end else if (word[ACK_BIT]) begin
        number = unwrap(word[ACK_SEQ_LSB +: 8], head);
        if (number < sent)
          acknowledge(number + 1, cycle, measure);
      end
    endfunction

    // a whole flit has arrived at the far side
    function void flit_received(longint cycle);
      string readings;
      longint link;
      int match;
      bit [FLIT_W-1:0] expected_flit;
      bit lost;
      bit replaying;
      longint last_copy;

      last_copy = rx_last_end;
      rx_last_end = cycle;
      replaying = order.pending();
      if (!crc_good(rx_flit))
        fail($sformatf("%s: link flit %0d has a wrong CRC (field %08h, computed %08h)", name,
                       rx_flit[7:0], rx_flit[FLIT_W-1:CRC_LSB], flit_crc(rx_flit)));
      link = unwrap_near(rx_flit[7:0], next_new);
      if (trace)
        $display("trace %s edge %0d: link flit %0d (started %0d), next new %0d head %0d, %0d readings",
                 name, cycle, link, rx_start_cycle, next_new, head, order.readings.size());
      if (link > next_new) begin
        fail($sformatf("%s: link number %0d skips ahead of the next new number %0d", name,
                       link, next_new));
        return;
      end
      if (link == next_new) begin
        if (commit_data.size() == 0) begin
          fail($sformatf("%s: link flit %0d was never committed", name, link));
          return;
        end
        expected_flit = commit_data.pop_front();
        if (rx_flit[CRC_LSB-1:8] != expected_flit[CRC_LSB-1:8])
          fail($sformatf("%s: link flit %0d carries the wrong flit (tag %08h, expected %08h)", name,
                         link, rx_flit[47:16], expected_flit[47:16]));
        link_data[link % SEQ_MOD] = rx_flit;
        link_kind[link % SEQ_MOD] = {rx_flit[SHARED_BIT], rx_flit[VC_LSB +: 3]};
      end else begin
        if (next_new - link > SLOTS) begin
          fail($sformatf("%s: link flit %0d resent long after it left the window", name, link));
          return;
        end
        if (rx_flit != link_data[link % SEQ_MOD])
          fail($sformatf("%s: replay of link flit %0d differs from its first copy", name, link));
      end

      readings = order.describe();
      if (link < next_new && !order.pending())
        fail($sformatf("%s: link flit %0d resent without a NAK (next new %0d)", name, link, next_new));
      else if (!order.flit(link, rx_start_cycle, next_new, head))
        fail($sformatf("%s: link flit %0d (started at edge %0d) fits no replay order that the NAKs allow (next new %0d, acknowledged to %0d, readings%s)",
                       name, link, rx_start_cycle, next_new, head - 1, readings));
      if (link == next_new)
        next_new++;

      // a new flit after the replays: the flit before it was their last copy
      if (replaying && !order.pending())
        replay_closed(last_copy);

      // go-back-N receiver that produces the acknowledgements
      if (link == rx_want) begin
        lost = nak_next_new_flit || (far_nak_pm > 0 && rng.chance(far_nak_pm));
        if (trace)
          $display("trace %s edge %0d: far side %s link flit %0d", name, cycle, lost ? "loses" : "takes", link);
        if (lost) begin
          nak_next_new_flit = 0;
          nak_pending = 1;
          nak_link = link;
          nak_due = cycle + longint'(rt);
          nak_waiting = 1;
        end else begin
          ack_due_t entry;
          rx_want++;
          nak_waiting = 0;
          entry.link = link;
          entry.due = cycle + longint'(rt) + longint'(rng.below(rt_jitter + 1));
          if (entry.due < last_due)
            entry.due = last_due;
          last_due = entry.due;
          ack_queue.push_back(entry);
        end
      end
      last_progress = cycle;

      if (window_start >= 0 && cycle >= window_start && (window_end < 0 || cycle <= window_end)) begin
        if (window_flits == 0)
          window_first = cycle;
        window_last = cycle;
        window_flits++;
      end
    endfunction

    // the word the far side puts on the link for the next CK_D4 edge
    function void choose_word(longint cycle);
      longint newest;
      bit [7:0] noise_low;
      bit [7:0] noise_high;
      noise_low = reserved_noise ? 8'(rng.below(256)) & 8'hFC : 8'h00;
      noise_high = reserved_noise ? 8'(rng.below(256)) : 8'h00;
      word_valid_true = 0;
      word_true = reserved_noise ? rng.next() : 64'h0;

      if (word_plan.size() > 0) begin
        {word_valid_true, word_true} = word_plan.pop_front();
        return;
      end
      if (start_word != START_NONE && tx_valid_last && ready_true && rx_beat == 0 &&
          tx_data_last[7:0] == next_new[7:0] && !order.pending()) begin
        word_valid_true = 1;
        if (start_word == START_ACK)
          word_true = make_word(1, next_new[7:0], 0, 8'h00, noise_low, noise_high);
        else
          word_true = make_word(0, 8'h00, 1, next_new[7:0], noise_low, noise_high);
        start_word = START_NONE;
        start_word_cycle = cycle;
        start_word_link = next_new;
        return;
      end
      if (repeat_state) begin
        // the far side reports its state on every edge, a round trip late
        far_state_t now;
        nak_pending = 0;
        now.cycle = cycle;
        now.valid = 0;
        now.word = '0;
        if (nak_waiting) begin
          now.valid = 1;
          now.word = make_word(0, 8'h00, 1, nak_link[7:0], 8'h00, 8'h00);
        end else if (rx_want > longint'(cfg.link_seq_init)) begin
          now.valid = 1;
          now.word = make_word(1, 8'(rx_want - 1), 0, 8'h00, 8'h00, 8'h00);
        end
        state_history.push_back(now);
        while (state_history.size() > 1 && state_history[1].cycle + longint'(rt) <= cycle)
          void'(state_history.pop_front());
        if (state_history[0].cycle + longint'(rt) <= cycle) begin
          word_valid_true = state_history[0].valid;
          word_true = state_history[0].word;
        end
        return;
      end
      if (nak_waiting && !nak_pending && cycle > nak_sent_cycle + longint'(rt) + 400 && next_new > rx_want) begin
        nak_pending = 1;
        nak_due = cycle;
      end
      if (nak_pending && cycle >= nak_due) begin
        nak_pending = nak_again > 0;
        if (nak_again > 0)
          nak_again--;
        nak_sent_cycle = cycle;
        word_valid_true = 1;
        word_true = make_word(0, 8'h00, 1, nak_link[7:0], noise_low, noise_high);
        return;
      end
      if (bad_check_pm > 0 && rng.chance(bad_check_pm)) begin
        word_valid_true = 1;
        word_true = make_word(1, 8'(rx_want - 1), rng.below(2) == 1, 8'(head), noise_low, noise_high);
        word_true[32 + rng.below(32)] ^= 1'b1;
        return;
      end
      if (stale_pm > 0 && rng.chance(stale_pm)) begin
        word_valid_true = 1;
        case (rng.below(4))
          0: word_true = make_word(1, 8'(head - 1 - longint'(rng.below(8))), 0, 8'h00, noise_low, noise_high);
          1: word_true = make_word(1, 8'(next_new + 40 + longint'(rng.below(100))), 0, 8'h00, noise_low, noise_high);
          2: word_true = make_word(0, 8'h00, 1, 8'(head - 1 - longint'(rng.below(8))), noise_low, noise_high);
          default: word_true = make_word(0, 8'h00, 1, 8'(next_new + 40 + longint'(rng.below(100))), noise_low, noise_high);
        endcase
        return;
      end
      if (ack_hold)
        return;
      newest = -1;
      while (ack_queue.size() > 0 && ack_queue[0].due <= cycle) begin
        newest = ack_queue[0].link;
        void'(ack_queue.pop_front());
      end
      if (newest >= head) begin
        word_valid_true = 1;
        word_true = make_word(1, newest[7:0], 0, 8'h00, noise_low, noise_high);
      end
    endfunction

    // results of edge k.cycle
    function void observe(tick_t k, port_out_t out);
      bit ready;
      bit [BEAT_W-1:0] beat;

      // unknown outputs once reset has acted
      if (k.checks) begin
        if ($isunknown({out.flit_ready, out.retry_valid, out.credit_valid, out.tx_valid}))
          fail($sformatf("%s: unknown control output (ready %b, retry %b, credit %b, pcs valid %b)",
                         name, out.flit_ready, out.retry_valid, out.credit_valid, out.tx_valid));
        if (out.retry_valid === 1'b1 && $isunknown(out.retry_seq))
          fail($sformatf("%s: unknown retry number", name));
        if (out.credit_valid === 1'b1 && $isunknown({out.credit_vc, out.credit_shared}))
          fail($sformatf("%s: unknown credit channel or kind", name));
        if (out.tx_valid === 1'b1 && $isunknown(out.tx_data))
          fail($sformatf("%s: unknown PCS data with valid high", name));
      end

      // die outputs quiet in reset
      if (k.die_quiet && (out.flit_ready !== 1'b0 || out.retry_valid !== 1'b0 || out.credit_valid !== 1'b0))
        fail($sformatf("%s: die output active in reset (ready %b, retry %b, credit %b)", name,
                       out.flit_ready, out.retry_valid, out.credit_valid));

      // pcs valid low through reset and at the first CK_D4 edge
      if (k.pcs_quiet && out.tx_valid !== 1'b0)
        fail($sformatf("%s: pcs valid %b in reset", name, out.tx_valid));

      // pcs outputs move only on edges that start a CK_D4 cycle
      if (k.checks && tx_seen && !k.d4) begin
        if (out.tx_data !== tx_data_last)
          fail($sformatf("%s: pcs data changed on edge %0d, which starts no CK_D4 cycle", name, k.cycle));
        if (out.tx_valid !== tx_valid_seen && !(k.fall_ok && tx_valid_last && out.tx_valid === 1'b0))
          fail($sformatf("%s: pcs valid changed to %b on edge %0d, which starts no CK_D4 cycle", name,
                         out.tx_valid, k.cycle));
      end

      if (k.live) begin
        // die stream: the beat driven for this edge went in if ready was high before it
        if (drive_valid && ready_last) begin
          if (drive_beat == 0)
            flit_header(k.cycle);
          if (drive_beat == DIE_BEATS - 1) begin
            flit_verdict(k.cycle);
            cur_active = 0;
          end
        end

        if (out.credit_valid === 1'b1)
          take_credit(k.cycle, out.credit_vc, out.credit_shared);

        ready = (out.flit_ready === 1'b1);
        ready_prior = ready_seen;
        // ready rises with the region masks, at most a few cycles ahead of the first initial credit
        if (ready && !ready_seen)
          ready_rise_cycle = k.cycle;
        if (ready && init_count == 0 && !ready_early_seen && k.cycle > ready_rise_cycle + 8) begin
          ready_early_seen = 1;
          fail($sformatf("%s: die ready over 8 cycles before the first initial credit", name));
        end
        if (ready_seen && !ready)
          fail($sformatf("%s: die ready fell outside reset", name));
        if (ready)
          ready_seen = 1;
        ready_last = ready;

        if (out.retry_valid === 1'b1) begin
          retries_seen++;
          retry_cycles.push_back(k.cycle);
          if (trace)
            $display("trace %s edge %0d: retry request %0d", name, k.cycle, out.retry_seq);
          if (retry_expect.size() == 0) begin
            fail($sformatf("%s: retry request %0d that no bad flit asked for", name, out.retry_seq));
          end else begin
            if (out.retry_seq !== retry_expect[0].seq)
              fail($sformatf("%s: retry number %0d, expected %0d", name, out.retry_seq, retry_expect[0].seq));
            void'(retry_expect.pop_front());
          end
          if (!resend_request) begin
            react_left = int'(react_flits);
            resend_not_before = k.cycle + longint'(resend_delay);
          end
          resend_request = 1;
          resend_from = unwrap(out.retry_seq, next_seq - SEQ_MOD + 1);
        end
        if (retry_expect.size() > 0 && retry_expect[0].deadline < k.cycle) begin
          fail($sformatf("%s: retry request %0d missing", name, retry_expect[0].seq));
          void'(retry_expect.pop_front());
        end

        if (init_phase && k.cycle > init_start_cycle + INIT_CREDIT_DEADLINE) begin
          fail($sformatf("%s: %0d initial credits still missing", name, init_expected.size()));
          init_phase = 0;
        end

        // far words and the pcs stream at CK_D4 edges. a beat 0 on this edge does not yet
        // count as sent for the word sampled on it
        if (k.d4) begin
          if (word_valid_true)
            word_sampled(word_true, k.cycle);
          if (tx_valid_last && ready_true) begin
            if (rx_beat == 0) begin
              rx_start_cycle = k.cycle;
              rx_new_in_flight = tx_data_last[7:0] == next_new[7:0];
              if (k.cycle == start_word_cycle && rx_new_in_flight)
                start_word_hit = 1;
              // beats already in the egress FIFO may leave after the credit, so this holds only
              // where the case asks for it
              if (no_send_after_free && !rx_new_in_flight && unwrap_near(tx_data_last[7:0], next_new) < freed_upto)
                fail($sformatf("%s: link flit %0d read again after its credit came back", name,
                               unwrap_near(tx_data_last[7:0], next_new)));
              if (rx_new_in_flight)
                link_kind[next_new % SEQ_MOD] = {tx_data_last[SHARED_BIT], tx_data_last[VC_LSB +: 3]};
              flits_out++;
              ev_out.push_back(k.cycle);
            end
            rx_flit[PCS_W*rx_beat +: PCS_W] = tx_data_last;
            rx_beat++;
            if (rx_beat == PCS_BEATS) begin
              rx_beat = 0;
              rx_new_in_flight = 0;
              flit_received(k.cycle);
            end
          end
          if (tx_valid_last && !ready_true && (out.tx_valid !== 1'b1 || out.tx_data !== tx_data_last))
            fail($sformatf("%s: pcs beat withdrawn while ready was low", name));
        end
      end

      if (k.checks || k.live) begin
        tx_data_last = out.tx_data;
        tx_valid_last = out.tx_valid === 1'b1;
        tx_valid_seen = out.tx_valid;
        tx_seen = 1;
      end
    endfunction

    // inputs for edge k.cycle
    function port_in_t drive(tick_t k);
      port_in_t in;
      if (k.reset_begin)
        reset_models(k.cycle);
      if (k.since_e0 >= 0)
        e0_cycle = k.cycle - longint'(k.since_e0);
      if (k.since_e0 == 11)
        take_config(k.cycle);

      // die stream
      in.flit_data = drive_data;
      in.flit_valid = 1'b0;
      drive_valid = 0;
      if (k.live && ready_last) begin
        if (!cur_active) begin
          if (gap_left > 0)
            gap_left--;
          else if (flit_gap_pm > 0 && prev_valid && k.cycle == prev_last_cycle + 1 && rng.chance(flit_gap_pm))
            gap_left = int'(rng.below(flit_gap_max + 1));
          else
            void'(start_flit(k.cycle));
        end
        if (cur_active && (cur_beat == 0 || beat_gap_pm == 0 || !rng.chance(beat_gap_pm))) begin
          drive_valid = 1;
          drive_beat = cur_beat;
          drive_data = cur_data[BEAT_W*cur_beat +: BEAT_W];
          cur_beat++;
          in.flit_valid = 1'b1;
          in.flit_data = drive_data;
        end
      end

      // pcs ready and far word: true values only at CK_D4 edges
      if (k.d4) begin
        // stretches of ready low
        if (stall_left > 0) begin
          stall_left--;
          ready_true = 0;
        end else if (stall_pm > 0 && rng.chance(stall_pm)) begin
          stall_left = int'(rng.below(stall_max));
          ready_true = 0;
        end else begin
          ready_true = (ready_pm >= 1000) || rng.chance(ready_pm);
        end
        if (k.live) begin
          choose_word(k.cycle);
        end else begin
          word_valid_true = 0;
          word_true = '0;
          if (word_plan.size() > 0 && k.since_e0 >= 0 && k.since_e0 < 11)
            {word_valid_true, word_true} = word_plan.pop_front();
        end
        in.tx_ready = ready_true;
        in.ack_valid = word_valid_true;
        in.ack_word = word_true;
      end else if (k.four_state) begin
        in.tx_ready = 1'bx;
        in.ack_valid = 1'bx;
        in.ack_word = 'x;
      end else begin
        in.tx_ready = rng.below(2) == 1;
        in.ack_valid = rng.below(2) == 1;
        in.ack_word = rng.next();
      end
      return in;
    endfunction

    function bit quiescent();
      if (cur_active || resend_request || send_seq < next_seq || plan.size() > 0)
        return 0;
      if (retry_expect.size() > 0 || commit_data.size() > 0 || rx_beat != 0 || tx_valid_last)
        return 0;
      if (head != next_new || owed.size() > 0 || init_phase || nak_pending || word_plan.size() > 0)
        return 0;
      return 1;
    endfunction

    function void final_checks();
      if (!quiescent())
        fail($sformatf("%s: not drained (flit %b, resend %b, %0d retries due, %0d commits unsent, %0d flits unacknowledged, %0d credits owed)",
                       name, cur_active, resend_request, retry_expect.size(), commit_data.size(),
                       next_new - head, owed.size()));

      // credit totals of the die
      for (int vc = 0; vc < NUM_VC; vc++)
        if (reserved_held[vc] != region_slots[vc])
          fail($sformatf("%s: die ends with %0d reserved credits of channel %0d, configured %0d",
                         name, reserved_held[vc], vc, region_slots[vc]));
      if (shared_held != shared_init)
        fail($sformatf("%s: die ends with %0d shared credits, configured %0d", name, shared_held, shared_init));
    endfunction

    function void open_window(longint start, longint stop);
      window_start = start;
      window_end = stop;
      window_flits = 0;
      window_first = 0;
      window_last = 0;
    endfunction

    function real window_cycles_per_flit();
      if (window_flits < 2)
        return 1.0e9;
      return real'(window_last - window_first) / real'(window_flits - 1);
    endfunction

    function int unsigned events_before(ref longint events [$], input longint cycle);
      int unsigned count;
      count = 0;
      foreach (events[index])
        if (events[index] <= cycle)
          count++;
      return count;
    endfunction
  endclass

endpackage
