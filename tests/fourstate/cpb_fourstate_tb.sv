`timescale 1ns/1ps

module cpb_fourstate_tb;
  import cpb_pkg::*;

  localparam real ROOT_NS = 0.8888;
  localparam real HCLK_NS = 5.0;
  localparam int PORTS = 4;
  localparam int CONTROLS = 4 * PORTS + 2;
  localparam int RESET_CYCLES = 16;
  localparam int RUN_CYCLES = 400;

  // pcs_tx_valid is known from the fourth CK_ROOT edge after rst_n is sampled low, the die outputs
  // from the fifth, and the AHB outputs from the second HCLK edge after hresetn falls.
  localparam int PCS_SETTLE = 4;
  localparam int DIE_SETTLE = 5;
  localparam int AHB_SETTLE = 2;

  logic ck_root = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b1;
  logic hresetn = 1'b1;

  always #(ROOT_NS / 2.0) ck_root = ~ck_root;
  always #(HCLK_NS / 2.0) hclk = ~hclk;

  // Payloads, addresses and unread inputs stay unknown throughout, with every valid, select and
  // transfer input idle, so that an unknown can only reach a control output through the design.
  logic [BEAT_W-1:0] flit_data [PORTS];
  logic [63:0]       ack_word [PORTS];
  logic [PORTS-1:0]  flit_ready;
  logic [PORTS-1:0]  retry_valid;
  logic [PORTS-1:0]  credit_valid;
  logic [PORTS-1:0]  pcs_valid;
  logic              hreadyout;
  logic              hresp;

  initial begin
    for (int port = 0; port < PORTS; port++) begin
      flit_data[port] = 'x;
      ack_word[port] = 'x;
    end
  end

  cpb_top dut (
    .ck_root            (ck_root),
    .rst_n              (rst_n),
    .hclk               (hclk),
    .hresetn            (hresetn),
    .tck                (1'b0),
    .scan_mode          (1'b0),
    .scan_en            (1'b0),
    .scan_in            ('x),
    .scan_out           (),
    .die0_flit_data     (flit_data[0]),
    .die0_flit_valid    (1'b0),
    .die0_flit_ready    (flit_ready[0]),
    .die0_retry_valid   (retry_valid[0]),
    .die0_retry_seq     (),
    .die0_credit_valid  (credit_valid[0]),
    .die0_credit_vc     (),
    .die0_credit_shared (),
    .pcs0_tx_data       (),
    .pcs0_tx_valid      (pcs_valid[0]),
    .pcs0_tx_ready      (1'b1),
    .far0_ack_word      (ack_word[0]),
    .far0_ack_valid     (1'b0),
    .die1_flit_data     (flit_data[1]),
    .die1_flit_valid    (1'b0),
    .die1_flit_ready    (flit_ready[1]),
    .die1_retry_valid   (retry_valid[1]),
    .die1_retry_seq     (),
    .die1_credit_valid  (credit_valid[1]),
    .die1_credit_vc     (),
    .die1_credit_shared (),
    .pcs1_tx_data       (),
    .pcs1_tx_valid      (pcs_valid[1]),
    .pcs1_tx_ready      (1'b1),
    .far1_ack_word      (ack_word[1]),
    .far1_ack_valid     (1'b0),
    .die2_flit_data     (flit_data[2]),
    .die2_flit_valid    (1'b0),
    .die2_flit_ready    (flit_ready[2]),
    .die2_retry_valid   (retry_valid[2]),
    .die2_retry_seq     (),
    .die2_credit_valid  (credit_valid[2]),
    .die2_credit_vc     (),
    .die2_credit_shared (),
    .pcs2_tx_data       (),
    .pcs2_tx_valid      (pcs_valid[2]),
    .pcs2_tx_ready      (1'b1),
    .far2_ack_word      (ack_word[2]),
    .far2_ack_valid     (1'b0),
    .die3_flit_data     (flit_data[3]),
    .die3_flit_valid    (1'b0),
    .die3_flit_ready    (flit_ready[3]),
    .die3_retry_valid   (retry_valid[3]),
    .die3_retry_seq     (),
    .die3_credit_valid  (credit_valid[3]),
    .die3_credit_vc     (),
    .die3_credit_shared (),
    .pcs3_tx_data       (),
    .pcs3_tx_valid      (pcs_valid[3]),
    .pcs3_tx_ready      (1'b1),
    .far3_ack_word      (ack_word[3]),
    .far3_ack_valid     (1'b0),
    .lt_in              ('x),
    .lt_out             (),
    .ahb_hsel           (1'b0),
    .ahb_haddr          ('x),
    .ahb_htrans         (2'b00),
    .ahb_hwrite         (1'bx),
    .ahb_hsize          ('x),
    .ahb_hburst         ('x),
    .ahb_hprot          ('x),
    .ahb_hwdata         ('x),
    .ahb_hready         (1'b1),
    .ahb_hrdata         (),
    .ahb_hreadyout      (hreadyout),
    .ahb_hresp          (hresp)
  );

  // control outputs, port by port, then the AHB pair
  function automatic string control_name(int index);
    string kinds [4] = '{"flit_ready", "retry_valid", "credit_valid", "tx_valid"};
    if (index == CONTROLS - 2) begin
      return "ahb_hreadyout";
    end
    if (index == CONTROLS - 1) begin
      return "ahb_hresp";
    end
    return $sformatf("%s%0d_%s", index % 4 == 3 ? "pcs" : "die", index / 4, kinds[index % 4]);
  endfunction

  function automatic logic control_value(int index);
    int port = index / 4;
    if (index == CONTROLS - 2) begin
      return hreadyout;
    end
    if (index == CONTROLS - 1) begin
      return hresp;
    end
    case (index % 4)
      0: return flit_ready[port];
      1: return retry_valid[port];
      2: return credit_valid[port];
      default: return pcs_valid[port];
    endcase
  endfunction

  // reset sequence: run unknown, then both resets together, then traffic-free operation
  int root_edges_in_reset = -1;
  int hclk_edges_in_reset = -1;
  bit done = 0;

  initial begin
    repeat (4) @(negedge ck_root);
    rst_n = 1'b0;
    hresetn = 1'b0;
    repeat (RESET_CYCLES) @(negedge ck_root);
    rst_n = 1'b1;
    hresetn = 1'b1;
    repeat (RUN_CYCLES) @(negedge ck_root);
    done = 1;
  end

  always @(posedge ck_root) begin
    if (root_edges_in_reset >= 0) begin
      root_edges_in_reset <= root_edges_in_reset + 1;
    end else if (rst_n === 1'b0) begin
      root_edges_in_reset <= 1;
    end
  end

  always @(posedge hclk) begin
    if (hclk_edges_in_reset >= 0) begin
      hclk_edges_in_reset <= hclk_edges_in_reset + 1;
    end else if (hresetn === 1'b0) begin
      hclk_edges_in_reset <= 1;
    end
  end

  // every control output, in the middle of every CK_ROOT cycle once its reset has acted
  int checked [CONTROLS];
  int unknown [CONTROLS];

  always @(negedge ck_root) begin
    for (int index = 0; index < CONTROLS; index++) begin
      bit settled;
      if (index >= CONTROLS - 2) begin
        settled = hclk_edges_in_reset >= AHB_SETTLE;
      end else if (index % 4 == 3) begin
        settled = root_edges_in_reset >= PCS_SETTLE;
      end else begin
        settled = root_edges_in_reset >= DIE_SETTLE;
      end
      if (settled) begin
        checked[index]++;
        if ($isunknown(control_value(index))) begin
          if (unknown[index] == 0) begin
            $error("%s is unknown at %0t", control_name(index), $time);
          end
          unknown[index]++;
        end
      end
    end
  end

  // Initial credits and a raised ready show that each port left reset and fetched its configuration,
  // so that the outputs were not merely held low.
  int credits [PORTS];

  always @(negedge ck_root) begin
    for (int port = 0; port < PORTS; port++) begin
      if (credit_valid[port] === 1'b1) begin
        credits[port]++;
      end
    end
  end

  // summary, one line a control output and one a port
  initial begin
    int failed;
    wait (done);
    failed = 0;
    for (int port = 0; port < PORTS; port++) begin
      $display("FOURSTATE port %0d credits %0d ready %b", port, credits[port], flit_ready[port]);
      if (credits[port] == 0 || flit_ready[port] !== 1'b1) begin
        failed++;
      end
    end
    for (int index = 0; index < CONTROLS; index++) begin
      $display("FOURSTATE %s checked %0d unknown %0d", control_name(index), checked[index], unknown[index]);
      if (unknown[index] != 0 || checked[index] == 0) begin
        failed++;
      end
    end
    $display("FOURSTATE %s", failed == 0 ? "PASS" : "FAIL");
    $finish;
  end

endmodule
