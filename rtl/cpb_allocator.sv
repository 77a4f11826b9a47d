module cpb_allocator
  import cpb_pkg::*;
(
  input  logic                      clk_d2,
  input  logic                      rst_n,

  input  logic [4*NUM_VC-1:0]       cfg_region_base,
  input  logic [4*NUM_VC-1:0]       cfg_region_size,
  input  logic                      cfg_valid,

  // header and verdict events from the ingress on CK_ROOT
  input  logic                      header_valid,
  input  logic                      header_match,
  input  logic                      header_speculative,
  input  logic [VC_W-1:0]           header_vc,
  input  logic                      header_shared,
  input  logic                      verdict_valid,
  input  logic                      verdict_commit,

  // slot of the flit under reception
  output logic [SLOT_W-1:0]         write_slot,
  output logic                      write_slot_valid,
  output logic                      slot_granted,

  // towards the read side
  output logic                      commit_valid,
  output logic [SLOT_W-1:0]         commit_slot,
  output logic [VC_W-1:0]           commit_vc,
  output logic                      commit_shared,
  output logic [NUM_VC*SLOTS-1:0]   region_mask,
  output logic [SLOTS-1:0]          shared_mask,
  output logic                      masks_valid,
  input  logic                      free_valid,
  input  logic [SLOT_W-1:0]         free_slot
);

  // configuration capture
  logic                cfg_seen_q;
  logic [4*NUM_VC-1:0] base_q;
  logic [4*NUM_VC-1:0] size_q;

  always_ff @(posedge clk_d2) begin
    if (!cfg_seen_q) begin
      base_q <= cfg_region_base;
      size_q <= cfg_region_size;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      cfg_seen_q <= 1'b0;
    end else if (cfg_valid) begin
      cfg_seen_q <= 1'b1;
    end
  end

  // region masks
  logic [NUM_VC*SLOTS-1:0] span;
  logic [NUM_VC*SLOTS-1:0] region_d;
  logic [NUM_VC*SLOTS-1:0] claimed;
  logic [NUM_VC*SLOTS-1:0] region_q;
  logic [SLOTS-1:0]        shared_q;
  logic                    masks_valid_q;

  for (genvar c = 0; c < NUM_VC; c++) begin : g_region
    logic [4:0] first;
    logic [4:0] limit;

    assign first = {1'b0, base_q[4*c +: 4]};
    assign limit = first + ((size_q[4*c +: 4] == '0) ? 5'd1 : {1'b0, size_q[4*c +: 4]});

    for (genvar s = 0; s < SLOTS; s++) begin : g_slot
      assign span[SLOTS*c + s] = (first <= 5'(s)) & (5'(s) < limit);
    end

    // a slot claimed by several regions goes to the lowest channel
    if (c == 0) begin : g_first
      assign region_d[0 +: SLOTS] = span[0 +: SLOTS];
      assign claimed[0 +: SLOTS] = span[0 +: SLOTS];
    end else begin : g_next
      assign region_d[SLOTS*c +: SLOTS] = span[SLOTS*c +: SLOTS] & ~claimed[SLOTS*(c-1) +: SLOTS];
      assign claimed[SLOTS*c +: SLOTS] = span[SLOTS*c +: SLOTS] | claimed[SLOTS*(c-1) +: SLOTS];
    end
  end

  always_ff @(posedge clk_d2) begin
    region_q <= region_d;
    shared_q <= ~claimed[SLOTS*(NUM_VC-1) +: SLOTS];
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      masks_valid_q <= 1'b0;
    end else begin
      masks_valid_q <= cfg_seen_q;
    end
  end

  assign region_mask = region_q;
  assign shared_mask = shared_q;
  assign masks_valid = masks_valid_q;

  // candidate slot of each channel and of the shared pool
  function automatic logic [SLOT_W:0] lowest_free(input logic [SLOTS-1:0] free);
    lowest_free = '0;
    for (int s = SLOTS - 1; s >= 0; s--) begin
      if (free[s]) begin
        lowest_free = {1'b1, SLOT_W'(s)};
      end
    end
  endfunction

  logic [SLOTS-1:0]   held_q;
  logic [SLOT_W:0]    channel_candidate [NUM_VC];
  logic [SLOT_W:0]    shared_candidate;
  logic [SLOT_W:0]    candidate;

  for (genvar c = 0; c < NUM_VC; c++) begin : g_channel
    assign channel_candidate[c] = lowest_free(region_q[SLOTS*c +: SLOTS] & ~held_q);
  end

  assign shared_candidate = lowest_free(shared_q & ~held_q);

  // a reserved flit of a channel that does not exist gets no slot
  always_comb begin
    candidate = '0;
    if (header_shared) begin
      candidate = shared_candidate;
    end else begin
      for (int c = 0; c < NUM_VC; c++) begin
        if (header_vc == VC_W'(c)) begin
          candidate = channel_candidate[c];
        end
      end
    end
  end

  // flits between header and verdict, oldest at read_q
  logic [SLOT_W-1:0] entry_slot_q [2];
  logic [VC_W-1:0]   entry_vc_q [2];
  logic              entry_shared_q [2];
  logic              entry_granted_q [2];
  logic              entry_holds_q [2];
  logic              entry_speculative_q [2];
  logic              write_q;
  logic              read_q;

  logic grant;
  logic reject;
  logic doom_incoming;
  logic doom_waiting;
  logic release_oldest;

  // a rejected flit takes down the flit behind it that matched on the
  // assumption that it would commit. that slot is freed at once so that the
  // resend finds it, also when the flit behind arrives on this very edge.
  assign grant = header_valid & header_match & candidate[SLOT_W];
  assign reject = verdict_valid & ~verdict_commit;
  assign doom_incoming = reject & header_valid & header_speculative;
  assign doom_waiting = reject & entry_holds_q[~read_q] & entry_speculative_q[~read_q];
  assign release_oldest = reject & entry_holds_q[read_q];

  always_ff @(posedge clk_d2) begin
    if (header_valid) begin
      entry_slot_q[write_q] <= candidate[SLOT_W-1:0];
      entry_vc_q[write_q] <= header_vc;
      entry_shared_q[write_q] <= header_shared;
      entry_speculative_q[write_q] <= header_speculative;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      entry_granted_q[0] <= 1'b0;
      entry_granted_q[1] <= 1'b0;
      entry_holds_q[0] <= 1'b0;
      entry_holds_q[1] <= 1'b0;
      write_q <= 1'b0;
      read_q <= 1'b0;
    end else begin
      if (verdict_valid) begin
        entry_holds_q[read_q] <= 1'b0;
        read_q <= ~read_q;
      end
      if (doom_waiting) begin
        entry_holds_q[~read_q] <= 1'b0;
      end
      if (header_valid) begin
        entry_granted_q[write_q] <= grant;
        entry_holds_q[write_q] <= grant & ~doom_incoming;
        write_q <= ~write_q;
      end
    end
  end

  // slot bits
  logic [SLOTS-1:0] taken;
  logic [SLOTS-1:0] returned;

  always_comb begin
    taken = '0;
    returned = '0;
    if (grant & ~doom_incoming) begin
      taken[candidate[SLOT_W-1:0]] = 1'b1;
    end
    if (release_oldest) begin
      returned[entry_slot_q[read_q]] = 1'b1;
    end
    if (doom_waiting) begin
      returned[entry_slot_q[~read_q]] = 1'b1;
    end
    if (free_valid) begin
      returned[free_slot] = 1'b1;
    end
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      held_q <= '0;
    end else begin
      held_q <= (held_q | taken) & ~returned;
    end
  end

  // commit in verdict order
  logic              commit_valid_q;
  logic [SLOT_W-1:0] commit_slot_q;
  logic [VC_W-1:0]   commit_vc_q;
  logic              commit_shared_q;

  always_ff @(posedge clk_d2) begin
    commit_slot_q <= entry_slot_q[read_q];
    commit_vc_q <= entry_vc_q[read_q];
    commit_shared_q <= entry_shared_q[read_q];
  end

  always_ff @(posedge clk_d2) begin
    if (!rst_n) begin
      commit_valid_q <= 1'b0;
    end else begin
      commit_valid_q <= verdict_valid & verdict_commit;
    end
  end

  assign commit_valid = commit_valid_q;
  assign commit_slot = commit_slot_q;
  assign commit_vc = commit_vc_q;
  assign commit_shared = commit_shared_q;

  // word 0 may be written on the edge that grants the slot
  assign write_slot = header_valid ? candidate[SLOT_W-1:0] : entry_slot_q[~write_q];
  assign write_slot_valid = header_valid ? (grant & ~doom_incoming) : entry_holds_q[~write_q];
  assign slot_granted = entry_granted_q[~write_q];

endmodule
