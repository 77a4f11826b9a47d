module cpb_ingress
  import cpb_pkg::*;
(
  input  logic                 clk_root,
  input  logic                 rst_n,

  input  logic [BEAT_W-1:0]    die_flit_data,
  input  logic                 die_flit_valid,
  output logic                 die_flit_ready,
  output logic                 die_retry_valid,
  output logic [SEQ_W-1:0]     die_retry_seq,
  output logic [COUNT_W-1:0]   sts_flits_in,
  output logic [COUNT_W-1:0]   sts_crc_errors,

  // beats to the write gearbox
  output logic [BEAT_W-1:0]    beat_data,
  output logic                 beat_valid,
  output logic                 beat_odd,

  // header and verdict events, held two CK_ROOT cycles so that CK_D2 takes each once
  output logic                 header_valid,
  output logic                 header_match,
  output logic                 header_speculative,
  output logic [VC_W-1:0]      header_vc,
  output logic                 header_shared,
  output logic                 verdict_valid,
  output logic                 verdict_commit,

  // allocator levels on CK_D2
  input  logic                 masks_valid,
  input  logic                 slot_granted
);

  localparam int CRC_W = 32;
  localparam int PARTS = 2;
  localparam int PART_W = BEAT_W / PARTS;
  localparam int CRC_FIELD_LSB = CRC_LSB % BEAT_W;
  localparam logic [3:0] LAST_BEAT = 4'(BEATS_PER_FLIT - 1);

  function automatic logic [CRC_W-1:0] crc_shift(input logic [CRC_W-1:0] state, input logic data);
    logic feedback;
    feedback = state[CRC_W-1] ^ data;
    crc_shift = {state[CRC_W-2:0], 1'b0} ^ (feedback ? CRC_POLY : '0);
  endfunction

  // beat bits that feed crc bit i, starting from a zero register
  function automatic logic [BEAT_W-1:0] data_row(input logic [4:0] bit_index);
    logic [CRC_W-1:0] column;
    column = CRC_POLY;
    for (int j = BEAT_W - 1; j >= 0; j--) begin
      data_row[j] = column[bit_index];
      column = crc_shift(column, 1'b0);
    end
  endfunction

  // register bits that feed crc bit i over one beat of zeros
  function automatic logic [CRC_W-1:0] state_row(input logic [4:0] bit_index);
    logic [CRC_W-1:0] column;
    for (int k = 0; k < CRC_W; k++) begin
      column = CRC_W'(1) << k;
      for (int j = 0; j < BEAT_W; j++) begin
        column = crc_shift(column, 1'b0);
      end
      state_row[k] = column[bit_index];
    end
  endfunction

  // register after one beat of zeros from the preset
  function automatic logic [CRC_W-1:0] crc_seed();
    logic [CRC_W-1:0] column;
    column = CRC_INIT;
    for (int j = 0; j < BEAT_W; j++) begin
      column = crc_shift(column, 1'b0);
    end
    crc_seed = column;
  endfunction

  localparam logic [CRC_W-1:0] CRC_SEED = crc_seed();

  // input port registers
  logic [BEAT_W-1:0] beat_q;
  logic              beat_valid_q;
  logic              ready_q;

  always_ff @(posedge clk_root) begin
    beat_q <= die_flit_data;
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      beat_valid_q <= 1'b0;
      ready_q <= 1'b0;
    end else begin
      beat_valid_q <= die_flit_valid & ready_q;
      ready_q <= masks_valid;
    end
  end

  assign die_flit_ready = ready_q;

  // beat count
  logic [3:0] beat_index_q;
  logic       first_beat;
  logic       last_beat;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      beat_index_q <= '0;
    end else if (beat_valid_q) begin
      beat_index_q <= beat_index_q + 4'd1;
    end
  end

  assign first_beat = beat_valid_q & (beat_index_q == '0);
  assign last_beat = beat_valid_q & (beat_index_q == LAST_BEAT);
  assign beat_data = beat_q;
  assign beat_valid = beat_valid_q;
  assign beat_odd = beat_index_q[0];

  // crc data term, stage 1
  logic [BEAT_W-1:0]             crc_input;
  logic [PARTS-1:0][CRC_W-1:0]   part_d;
  logic [PARTS-1:0][CRC_W-1:0]   part_q;
  logic                          part_valid_q;
  logic                          part_first_q;
  logic                          part_last_q;

  always_comb begin
    crc_input = beat_q;
    if (beat_index_q == LAST_BEAT) begin
      crc_input[CRC_FIELD_LSB +: CRC_W] = '0;
    end
  end

  for (genvar i = 0; i < CRC_W; i++) begin : g_data_term
    localparam logic [BEAT_W-1:0] ROW = data_row(5'(i));
    for (genvar p = 0; p < PARTS; p++) begin : g_part
      assign part_d[p][i] = ^(crc_input[p*PART_W +: PART_W] & ROW[p*PART_W +: PART_W]);
    end
  end

  always_ff @(posedge clk_root) begin
    part_q <= part_d;
    part_first_q <= first_beat;
    part_last_q <= last_beat;
  end

  // crc data term, stage 2
  logic [CRC_W-1:0] term_d;
  logic [CRC_W-1:0] term_q;
  logic             term_valid_q;
  logic             term_first_q;
  logic             term_last_q;

  always_comb begin
    term_d = '0;
    for (int p = 0; p < PARTS; p++) begin
      term_d = term_d ^ part_q[p];
    end
  end

  always_ff @(posedge clk_root) begin
    term_q <= term_d;
    term_first_q <= part_first_q;
    term_last_q <= part_last_q;
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      part_valid_q <= 1'b0;
      term_valid_q <= 1'b0;
    end else begin
      part_valid_q <= beat_valid_q;
      term_valid_q <= part_valid_q;
    end
  end

  // crc fold, one beat a cycle
  logic [CRC_W-1:0] crc_q;
  logic [CRC_W-1:0] crc_carry;
  logic [CRC_W-1:0] received_crc_q;
  logic             check_q;

  for (genvar i = 0; i < CRC_W; i++) begin : g_fold
    localparam logic [CRC_W-1:0] ROW = state_row(5'(i));
    assign crc_carry[i] = term_first_q ? CRC_SEED[i] : ^(crc_q & ROW);
  end

  always_ff @(posedge clk_root) begin
    if (term_valid_q) begin
      crc_q <= crc_carry ^ term_q;
    end
    if (last_beat) begin
      received_crc_q <= beat_q[CRC_FIELD_LSB +: CRC_W];
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      check_q <= 1'b0;
    end else begin
      check_q <= term_valid_q & term_last_q;
    end
  end

  // header decode
  logic [SEQ_W-1:0] expected_q;
  logic [SEQ_W-1:0] compare_seq;
  logic [SEQ_W-1:0] header_seq_q;
  logic             header_match_q;
  logic             header_speculative_q;
  logic [VC_W-1:0]  header_vc_q;
  logic             header_shared_q;
  logic [1:0]       header_pulse_q;
  logic             pending_q;
  logic             pending_match_q;
  logic             pending_slot_q;
  logic [SEQ_W-1:0] pending_seq_q;
  logic             pending_live;

  // a flit already doomed by the rejection of its predecessor, or one
  // without a slot, must not move the comparison, or the resend that
  // follows it is dropped too
  assign pending_live = pending_match_q & pending_slot_q & (pending_seq_q == expected_q);
  assign compare_seq = expected_q + SEQ_W'(pending_q & pending_live);

  always_ff @(posedge clk_root) begin
    if (first_beat) begin
      header_seq_q <= beat_q[SEQ_LSB +: SEQ_W];
      header_vc_q <= beat_q[VC_LSB +: VC_W];
      header_shared_q <= beat_q[SHARED_BIT];
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      header_match_q <= 1'b0;
      header_speculative_q <= 1'b0;
      header_pulse_q <= '0;
    end else begin
      if (first_beat) begin
        header_match_q <= beat_q[SEQ_LSB +: SEQ_W] == compare_seq;
        header_speculative_q <= pending_q & pending_live;
      end
      header_pulse_q <= {header_pulse_q[0], first_beat};
    end
  end

  assign header_valid = |header_pulse_q;
  assign header_match = header_match_q;
  assign header_speculative = header_speculative_q;
  assign header_vc = header_vc_q;
  assign header_shared = header_shared_q;

  // flit awaiting its verdict
  always_ff @(posedge clk_root) begin
    if (last_beat) begin
      pending_seq_q <= header_seq_q;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      pending_q <= 1'b0;
      pending_match_q <= 1'b0;
      pending_slot_q <= 1'b0;
    end else begin
      if (last_beat) begin
        pending_q <= 1'b1;
        pending_match_q <= header_match_q;
        pending_slot_q <= slot_granted;
      end else if (check_q) begin
        pending_q <= 1'b0;
      end
    end
  end

  // verdict
  logic crc_good;
  logic commit;
  logic reject;

  assign crc_good = crc_q == received_crc_q;
  assign commit = check_q & crc_good & pending_live;
  assign reject = check_q & (~crc_good | (pending_match_q & ~pending_slot_q));

  logic                 retry_q;
  logic [SEQ_W-1:0]     retry_seq_q;
  logic [1:0]           verdict_pulse_q;
  logic                 verdict_commit_q;
  logic [COUNT_W-1:0]   flits_in_q;
  logic [COUNT_W-1:0]   crc_errors_q;

  always_ff @(posedge clk_root) begin
    retry_seq_q <= expected_q;
    if (check_q) begin
      verdict_commit_q <= commit;
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      expected_q <= '0;
      retry_q <= 1'b0;
      verdict_pulse_q <= '0;
    end else begin
      retry_q <= reject;
      verdict_pulse_q <= {verdict_pulse_q[0], check_q};
      if (commit) begin
        expected_q <= expected_q + SEQ_W'(1);
      end
    end
  end

  // counters a cycle after the verdict, a flit without a slot counting as
  // a crc error because it is handled as one
  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      flits_in_q <= '0;
      crc_errors_q <= '0;
    end else begin
      if (verdict_pulse_q[0] & verdict_commit_q) begin
        flits_in_q <= flits_in_q + COUNT_W'(1);
      end
      if (retry_q) begin
        crc_errors_q <= crc_errors_q + COUNT_W'(1);
      end
    end
  end

  assign die_retry_valid = retry_q;
  assign die_retry_seq = retry_seq_q;
  assign sts_flits_in = flits_in_q;
  assign sts_crc_errors = crc_errors_q;
  assign verdict_valid = |verdict_pulse_q;
  assign verdict_commit = verdict_commit_q;

endmodule
