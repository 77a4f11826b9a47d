module cpb_credit_ledger
  import cpb_pkg::*;
(
  input  logic                      clk_root,
  input  logic                      clk_d2,
  input  logic                      clk_d4,
  input  logic                      rst_n,
  input  logic [1:0]                root_phase,
  input  logic                      d2_first,

  // far acknowledgement port
  input  logic [63:0]               far_ack_word,
  input  logic                      far_ack_valid,

  // egress progress
  input  logic [SEQ_W-1:0]          sent_seq,
  input  logic                      flit_sent,

  // acknowledged point and replay request to the scheduler
  output logic [SEQ_W-1:0]          acked_seq,
  output logic                      replay,

  // freed flits from the scheduler
  input  logic                      free_valid,
  input  logic [VC_W-1:0]           free_vc,
  input  logic                      free_shared,

  // configuration
  input  logic                      masks_valid,
  input  logic [NUM_VC*SLOTS-1:0]   region_mask,
  input  logic [SLOTS-1:0]          shared_mask,
  input  logic [4:0]                cfg_credit_init,
  input  logic [SEQ_W-1:0]          cfg_link_seq_init,

  // die credits and counters
  output logic                      die_credit_valid,
  output logic [VC_W-1:0]           die_credit_vc,
  output logic                      die_credit_shared,
  output logic [COUNT_W-1:0]        sts_flits_out,
  output logic [COUNT_W-1:0]        sts_replays,
  output logic [COUNT_W-1:0]        sts_link_errors
);

  // port registers
  logic [63:0]      ack_word_q;
  logic             ack_valid_q;
  logic [SEQ_W-1:0] ack_sent_q;

  always_ff @(posedge clk_d4) begin
    ack_word_q <= far_ack_word;
    ack_sent_q <= sent_seq;
  end

  always_ff @(posedge clk_d4) begin
    if (!rst_n) begin
      ack_valid_q <= 1'b0;
    end else begin
      ack_valid_q <= far_ack_valid;
    end
  end

  // decision, once a CK_D4 cycle in the first CK_D2 cycle
  logic [SEQ_W-1:0] link_init_q;
  logic [SEQ_W-1:0] acked_seq_q;
  logic             decide;
  logic             check_ok;
  logic [SEQ_W-1:0] ack_number;
  logic [SEQ_W-1:0] nak_number;
  logic [SEQ_W-1:0] outstanding;
  logic [SEQ_W-1:0] ack_offset;
  logic [SEQ_W-1:0] nak_offset;
  logic             nak_taken;
  logic             nak_replay;
  logic             ack_taken;
  logic [SEQ_W-1:0] acked_next;

  always_ff @(posedge clk_d2) begin
    link_init_q <= cfg_link_seq_init;
  end

  assign decide = d2_first && ack_valid_q;
  assign check_ok = ack_word_q[63:32] == ~ack_word_q[31:0];
  assign ack_number = ack_word_q[ACK_SEQ_LSB +: SEQ_W] - link_init_q;
  assign nak_number = ack_word_q[NAK_SEQ_LSB +: SEQ_W] - link_init_q;
  assign outstanding = ack_sent_q - acked_seq_q;
  assign ack_offset = ack_number - acked_seq_q;
  assign nak_offset = nak_number - acked_seq_q;

  assign nak_taken = decide && check_ok && ack_word_q[NAK_BIT] && nak_offset <= outstanding;
  assign nak_replay = nak_taken && nak_offset != outstanding;
  assign ack_taken = decide && check_ok && !ack_word_q[NAK_BIT] && ack_word_q[ACK_BIT] && ack_offset < outstanding;

  always_comb begin
    acked_next = acked_seq_q;
    if (nak_taken) begin
      acked_next = nak_number;
    end else if (ack_taken) begin
      acked_next = ack_number + SEQ_W'(1);
    end
  end

  // the scheduler frees the first flit in the cycle of the decision
  assign acked_seq = acked_next;

  logic replay_q;
  logic nak_event_q;
  logic error_event_q;

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      acked_seq_q <= '0;
      replay_q <= 1'b0;
      nak_event_q <= 1'b0;
      error_event_q <= 1'b0;
    end else begin
      acked_seq_q <= acked_next;
      replay_q <= nak_replay;
      nak_event_q <= nak_taken;
      error_event_q <= decide && !check_ok;
    end
  end

  assign replay = replay_q;

  // CK_D2 events are taken in the first CK_ROOT cycle of their CK_D2 cycle
  logic d2_take;
  logic take_free;

  assign d2_take = !root_phase[0];
  assign take_free = free_valid && d2_take;

  // initial credits
  // The slot counts are registered from the masks, which hold while masks_valid is
  // high, so the engine only counts down and picks the next count from a register.
  function automatic logic [4:0] slot_count(logic [SLOTS-1:0] mask);
    logic [4:0] count;
    count = '0;
    for (int s = 0; s < SLOTS; s++) begin
      count = count + 5'(mask[s]);
    end
    return count;
  endfunction

  logic [4:0] region_count_q [NUM_VC];
  logic [4:0] shared_count_q;
  logic [4:0] shared_credits_q;

  always_ff @(posedge clk_root) begin
    for (int c = 0; c < NUM_VC; c++) begin
      region_count_q[c] <= slot_count(region_mask[c*SLOTS +: SLOTS]);
    end
    shared_count_q <= slot_count(shared_mask);
    shared_credits_q <= (cfg_credit_init < shared_count_q) ? cfg_credit_init : shared_count_q;
  end

  typedef enum logic [1:0] {
    INIT_WAIT,
    INIT_LOAD,
    INIT_RUN,
    INIT_DONE
  } init_state_t;

  localparam logic [VC_W-1:0] SHARED_PHASE = VC_W'(NUM_VC);

  init_state_t     init_state_q;
  logic [VC_W-1:0] init_vc_q;
  logic [4:0]      init_left_q;
  logic            init_shared;
  logic            init_send;
  logic [VC_W-1:0] init_vc_next;
  logic [4:0]      init_left_next;

  assign init_shared = init_vc_q == SHARED_PHASE;
  assign init_send = init_state_q == INIT_RUN && init_left_q != '0 && !take_free;
  assign init_vc_next = init_vc_q + VC_W'(1);

  always_comb begin
    init_left_next = shared_credits_q;
    for (int c = 0; c < NUM_VC; c++) begin
      if (init_vc_next == VC_W'(c)) begin
        init_left_next = region_count_q[c];
      end
    end
  end

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      init_state_q <= INIT_WAIT;
      init_vc_q <= '0;
      init_left_q <= '0;
    end else begin
      case (init_state_q)
        INIT_WAIT: begin
          if (masks_valid) begin
            init_state_q <= INIT_LOAD;
          end
        end
        INIT_LOAD: begin
          init_state_q <= INIT_RUN;
          init_left_q <= region_count_q[0];
        end
        INIT_RUN: begin
          if (init_send) begin
            init_left_q <= init_left_q - 5'd1;
          end else if (init_left_q == '0) begin
            if (init_shared) begin
              init_state_q <= INIT_DONE;
            end else begin
              init_vc_q <= init_vc_next;
              init_left_q <= init_left_next;
            end
          end
        end
        default: begin
        end
      endcase
    end
  end

  // credit output
  logic             credit_valid_q;
  logic [VC_W-1:0]  credit_vc_q;
  logic             credit_shared_q;

  always_ff @(posedge clk_root) begin
    if (!rst_n) begin
      credit_valid_q <= 1'b0;
      credit_vc_q <= '0;
      credit_shared_q <= 1'b0;
    end else begin
      credit_valid_q <= take_free || init_send;
      if (take_free) begin
        credit_vc_q <= free_vc;
        credit_shared_q <= free_shared;
      end else if (init_send) begin
        credit_vc_q <= init_shared ? '0 : init_vc_q;
        credit_shared_q <= init_shared;
      end
    end
  end

  assign die_credit_valid = credit_valid_q;
  assign die_credit_vc = credit_vc_q;
  assign die_credit_shared = credit_shared_q;

  // counters
  // The upper half takes the carry from a flag registered one cycle after the lower half
  // became all ones, so no carry crosses 32 bits in one CK_ROOT cycle. This holds because
  // events come at most every other CK_ROOT cycle.
  localparam int HALF_W = COUNT_W / 2;
  localparam logic [HALF_W-1:0] HALF_FULL = '1;

  logic [2:0]         count_event;
  logic [COUNT_W-1:0] count_q [3];
  logic [2:0]         low_full_q;

  assign count_event[0] = flit_sent && root_phase == 2'd0;
  assign count_event[1] = nak_event_q && d2_take;
  assign count_event[2] = error_event_q && d2_take;

  always_ff @(posedge clk_root) begin
    for (int i = 0; i < 3; i++) begin
      if (!rst_n) begin
        count_q[i] <= '0;
        low_full_q[i] <= 1'b0;
      end else begin
        if (count_event[i]) begin
          count_q[i][HALF_W-1:0] <= count_q[i][HALF_W-1:0] + HALF_W'(1);
          if (low_full_q[i]) begin
            count_q[i][COUNT_W-1:HALF_W] <= count_q[i][COUNT_W-1:HALF_W] + HALF_W'(1);
          end
        end
        low_full_q[i] <= count_q[i][HALF_W-1:0] == HALF_FULL;
      end
    end
  end

  assign sts_flits_out = count_q[0];
  assign sts_replays = count_q[1];
  assign sts_link_errors = count_q[2];

endmodule
