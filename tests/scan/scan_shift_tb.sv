// Scan shift testbench
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = 9;
  localparam realtime SHIFT_PERIOD = 40.0ns;

  // Cycles shifted past the chain length
  localparam int EXTRA_CYCLES = 8;

  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic scan_en;
  logic scan_mode;
  wire [8:0] scan_in;
  logic [8:0] scan_out;
  logic pp_valid;
  logic [7:0] pp_data;
  logic [8:0] pp_member;
  logic pp_fs;
  logic pp_ovh;
  logic pp_k4;
  logic dm_ready;
  logic dm_valid;
  logic [7:0] dm_data;
  logic [5:0] dm_group;
  logic dm_credit;
  logic [5:0] dm_credit_group;
  logic lr_valid;
  logic [5:0] lr_group;
  logic [8:0] lr_member;
  logic [5:0] lr_sq;
  logic lr_status;
  logic lr_in_group;
  logic lr_rs_ack;
  logic [7:0] lr_rx_mst;
  logic [2:0] lr_rx_mst_base;
  logic lr_rx_rs_ack;
  logic apb_sel;
  logic apb_enable;
  logic apb_write;
  logic [11:0] apb_addr;
  logic [31:0] apb_wdata;
  logic [31:0] apb_rdata;
  logic apb_ready;
  logic apb_slverr;
  logic apb_irq;

  vcat_deskew dut (.*);

  // Chain lengths and domains from the chain report
  int length [CHAINS];
  bit on_apb [CHAINS];
  int longest;
  bit setup_done;

  initial begin
    string lengths;
    string domains;
    int found;
    lengths = "";
    domains = "";
    void'($value$plusargs("chain_lengths=%s", lengths));
    void'($value$plusargs("chain_domains=%s", domains));
    found = $sscanf(lengths, "%d,%d,%d,%d,%d,%d,%d,%d,%d", length[0], length[1], length[2], length[3],
                    length[4], length[5], length[6], length[7], length[8]);
    if (found != CHAINS || domains.len() != CHAINS) begin
      $display("scan: ERROR need nine chain lengths and domains, got '%s' and '%s'", lengths, domains);
      $fatal(1, "scan: chain lengths missing");
    end
    longest = 0;
    for (int i = 0; i < CHAINS; i++) begin
      on_apb[i] = (domains[i] == "a");
      if (length[i] < 1) begin
        $fatal(1, "scan: chain %0d has no flops", i);
      end
      if (length[i] > longest) begin
        longest = length[i];
      end
    end
    setup_done = 1'b1;
  end

  // Shift mode: both clocks at 40 ns, resets held inactive
  initial begin
    core_clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(SHIFT_PERIOD / 2) apb_clk = ~apb_clk;
  end

  initial begin
    scan_mode = 1'b1;
    scan_en = 1'b1;
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    pp_valid = 1'b0;
    pp_data = '0;
    pp_member = '0;
    pp_fs = 1'b0;
    pp_ovh = 1'b0;
    pp_k4 = 1'b0;
    dm_credit = 1'b0;
    dm_credit_group = '0;
    apb_sel = 1'b0;
    apb_enable = 1'b0;
    apb_write = 1'b0;
    apb_addr = '0;
    apb_wdata = '0;
  end

  // Each chain first takes zeros for its length, so that the flops hold known
  // values, then 0011 for its length plus 8 cycles. The comparison starts once
  // the first zero reaches scan_out, so a delay off by any count shows at the
  // edge between the zeros and the pattern.
  function automatic bit input_bit(int chain, int cycle);
    if (cycle < length[chain]) begin
      return 1'b0;
    end
    return ((cycle - length[chain]) % 4) >= 2;
  endfunction

  int mismatches [CHAINS];
  bit passed [CHAINS];
  bit done [CHAINS];

  for (genvar i = 0; i < CHAINS; i++) begin : chain
    wire clock = on_apb[i] ? apb_clk : core_clk;
    bit drive = 1'b0;
    int cycle = 0;
    int compared = 0;
    int first_mismatch = -1;
    bit sent [$];
    logic seen [$];

    assign scan_in[i] = drive;

    // Compare scan_out with the bit sent a chain length before, then send the next
    always @(negedge clock) begin
      if (setup_done && !done[i]) begin
        seen.push_back(scan_out[i]);
        if (cycle >= length[i]) begin
          compared++;
          if (scan_out[i] !== sent[cycle - length[i]]) begin
            if (first_mismatch < 0) begin
              first_mismatch = cycle;
            end
            mismatches[i]++;
          end
        end
        if (cycle == 2 * length[i] + EXTRA_CYCLES) begin
          report_chain();
          done[i] = 1'b1;
        end else begin
          drive = input_bit(i, cycle);
          sent.push_back(drive);
          cycle++;
        end
      end
    end

    // Print the result, and the bits around the edge between zeros and pattern
    function automatic void report_chain();
      string expected;
      string observed;
      int from;
      if (mismatches[i] == 0 && compared == length[i] + EXTRA_CYCLES + 1) begin
        $display("scan: chain %0d (%0s): scan_out equals scan_in delayed by %0d cycles, %0d bits compared",
                 i, on_apb[i] ? "apb_clk" : "core_clk", length[i], compared);
        passed[i] = 1'b1;
        return;
      end
      expected = "";
      observed = "";
      from = (length[i] > 8) ? 2 * length[i] - 8 : length[i];
      for (int k = from; k <= 2 * length[i] + EXTRA_CYCLES; k++) begin
        expected = {expected, sent[k - length[i]] ? "1" : "0"};
        observed = {observed, (seen[k] === 1'b1) ? "1" : ((seen[k] === 1'b0) ? "0" : "x")};
      end
      $display("scan: ERROR chain %0d (%0s): %0d of %0d bits differ from scan_in delayed by %0d cycles, first at cycle %0d",
               i, on_apb[i] ? "apb_clk" : "core_clk", mismatches[i], compared, length[i], first_mismatch);
      $display("scan: chain %0d cycles %0d to %0d expected %s", i, from, 2 * length[i] + EXTRA_CYCLES, expected);
      $display("scan: chain %0d cycles %0d to %0d observed %s", i, from, 2 * length[i] + EXTRA_CYCLES, observed);
    endfunction
  end

  // Report each chain once every chain has finished
  initial begin
    int failed;
    wait (setup_done);
    $display("scan: shifting nine chains, longest %0d flops, for %0d cycles",
             longest, 2 * longest + EXTRA_CYCLES);
    for (int i = 0; i < CHAINS; i++) begin
      wait (done[i]);
    end
    failed = 0;
    for (int i = 0; i < CHAINS; i++) begin
      if (!passed[i]) begin
        failed++;
      end
    end
    if (failed == 0) begin
      $display("scan: every chain shifts; SCAN SHIFT PASS");
      $finish;
    end else begin
      $display("scan: %0d chain(s) failed; SCAN SHIFT FAIL", failed);
      $fatal(1, "scan: shift failed");
    end
  end

endmodule
