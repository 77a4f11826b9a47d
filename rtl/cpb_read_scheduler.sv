module cpb_read_scheduler
  import cpb_pkg::*;
(
  input  logic                   clk_d2,
  input  logic                   rst_n,
  input  logic                   d2_first,

  // commits in link order
  input  logic                   commit_valid,
  input  logic [SLOT_W-1:0]      commit_slot,
  input  logic [VC_W-1:0]        commit_vc,
  input  logic                   commit_shared,

  // acknowledged point and replay request from the ledger
  input  logic [SEQ_W-1:0]       acked_seq,
  input  logic                   replay,

  // egress beat fifo space
  input  logic                   beat_release,

  // buffer read port
  output logic                   buf_rd_en,
  output logic [BUF_ADDR_W-1:0]  buf_rd_addr,
  output logic [SEQ_W-1:0]       rd_seq,

  // freed slots
  output logic                   free_valid,
  output logic [SLOT_W-1:0]      free_slot,
  output logic [VC_W-1:0]        free_vc,
  output logic                   free_shared
);

  localparam int WORD_INDEX_W = BUF_ADDR_W - SLOT_W;
  localparam logic [WORD_INDEX_W-1:0] LAST_EVEN_WORD = WORD_INDEX_W'(WORDS_PER_FLIT - 2);

  // must equal the depth of the egress beat fifo
  localparam logic [1:0] BEAT_CREDITS = 2'd3;

  // commit-order ring, entry n mod 16 for flit number n
  logic [SLOT_W-1:0] ring_slot_q [SLOTS];
  logic [VC_W-1:0]   ring_vc_q [SLOTS];
  logic              ring_shared_q [SLOTS];
  logic [SEQ_W-1:0]  tail_seq_q;

  always_ff @(posedge clk_d2) begin
    if (commit_valid) begin
      ring_slot_q[tail_seq_q[SLOT_W-1:0]] <= commit_slot;
      ring_vc_q[tail_seq_q[SLOT_W-1:0]] <= commit_vc;
      ring_shared_q[tail_seq_q[SLOT_W-1:0]] <= commit_shared;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      tail_seq_q <= '0;
    end else if (commit_valid) begin
      tail_seq_q <= tail_seq_q + SEQ_W'(1);
    end
  end

  // next flit to read
  logic [SEQ_W-1:0] send_seq_q;
  logic             reading_q;
  logic             replay_pending_q;
  logic [SEQ_W-1:0] send_lag;
  logic             send_behind;
  logic [SEQ_W-1:0] next_seq;

  assign send_lag = acked_seq - send_seq_q;
  assign send_behind = !send_lag[SEQ_W-1] && send_lag != '0;
  assign next_seq = (replay || replay_pending_q || send_behind) ? acked_seq : send_seq_q;

  // read issue
  // Even words go out on CK_D4 edges and odd words on the CK_D2 edge after, so
  // each pair reaches the egress inside one CK_D4 cycle.
  logic [1:0] beat_credit_q;
  logic       credit_ok;
  logic       start;
  logic       issue_even;
  logic       issue_odd;
  logic       flit_done;

  assign credit_ok = beat_credit_q != 2'd0;
  assign start = !d2_first && !reading_q && next_seq != tail_seq_q && credit_ok;
  assign issue_even = start || (!d2_first && reading_q && credit_ok);
  assign issue_odd = d2_first && buf_rd_en;
  assign flit_done = issue_odd && buf_rd_addr[WORD_INDEX_W-1:0] == LAST_EVEN_WORD;

  always_ff @(posedge clk_d2) begin
    if (start) begin
      buf_rd_addr <= {ring_slot_q[next_seq[SLOT_W-1:0]], WORD_INDEX_W'(0)};
      rd_seq <= next_seq;
    end else if (issue_even || issue_odd) begin
      buf_rd_addr[WORD_INDEX_W-1:0] <= buf_rd_addr[WORD_INDEX_W-1:0] + WORD_INDEX_W'(1);
    end
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      buf_rd_en <= 1'b0;
      reading_q <= 1'b0;
      send_seq_q <= '0;
      replay_pending_q <= 1'b0;
    end else begin
      buf_rd_en <= issue_even || issue_odd;
      if (flit_done) begin
        reading_q <= 1'b0;
        send_seq_q <= send_seq_q + SEQ_W'(1);
      end else if (start) begin
        reading_q <= 1'b1;
        send_seq_q <= next_seq;
      end else if (!reading_q) begin
        send_seq_q <= next_seq;
      end
      replay_pending_q <= reading_q && (replay_pending_q || replay);
    end
  end

  // egress fifo credits, spent on CK_D4 edges and returned on the CK_D2 edge after
  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      beat_credit_q <= BEAT_CREDITS;
    end else if (issue_even) begin
      beat_credit_q <= beat_credit_q - 2'd1;
    end else if (d2_first && beat_release) begin
      beat_credit_q <= beat_credit_q + 2'd1;
    end
  end

  // freeing
  logic [SEQ_W-1:0] head_seq_q;
  logic             head_busy;
  logic             free_now;

  assign head_busy = reading_q && send_seq_q == head_seq_q;
  assign free_now = head_seq_q != acked_seq && !head_busy;

  always_ff @(posedge clk_d2) begin
    if (free_now) begin
      free_slot <= ring_slot_q[head_seq_q[SLOT_W-1:0]];
      free_vc <= ring_vc_q[head_seq_q[SLOT_W-1:0]];
      free_shared <= ring_shared_q[head_seq_q[SLOT_W-1:0]];
    end
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      head_seq_q <= '0;
      free_valid <= 1'b0;
    end else begin
      free_valid <= free_now;
      if (free_now) begin
        head_seq_q <= head_seq_q + SEQ_W'(1);
      end
    end
  end

endmodule
