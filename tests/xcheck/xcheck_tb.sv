// Four-state reset check
`timescale 1ns/1ps

module xcheck_tb;

  localparam realtime CORE_PERIOD = 11.690ns;
  localparam realtime APB_PERIOD = 20.0ns;

  // Minimum reset length is 8 cycles of the slower clock
  localparam int RESET_CYCLES = 8;

  // The walk clears 512 records, so 2,048 cycles is ample
  localparam int WALK_LIMIT = 2048;
  localparam int MARGIN_CYCLES = 128;

  logic core_clk;
  logic core_rst_n;
  logic apb_clk;
  logic apb_rst_n;
  logic scan_en;
  logic scan_mode;
  logic [8:0] scan_in;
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

  // Every port by name, so a port added to the design breaks the build here
  vcat_deskew dut (.*);

  // Clocks
  initial begin
    core_clk = 1'b0;
    forever #(CORE_PERIOD / 2) core_clk = ~core_clk;
  end

  initial begin
    apb_clk = 1'b0;
    forever #(APB_PERIOD / 2) apb_clk = ~apb_clk;
  end

  // Unknown outputs, each reported once
  int unsigned misses[string];
  bit core_checking;
  bit apb_checking;
  bit all_checking;

  function automatic void expect_known(string name, logic [31:0] value, int width);
    logic [31:0] mask;
    string bits;
    mask = (width >= 32) ? '1 : ((32'd1 << width) - 32'd1);
    if ($isunknown(value & mask)) begin
      if (!misses.exists(name)) begin
        misses[name] = 0;
        bits = $sformatf("%b", value);
        $error("xcheck: %s is unknown (%s) at %t", name, bits.substr(32 - width, 31), $realtime);
      end
      misses[name]++;
    end
  endfunction

  // Check the core control outputs from the release on
  always @(negedge core_clk) begin
    if (core_checking) begin
      expect_known("dm_ready", dm_ready, 1);
      expect_known("dm_valid", dm_valid, 1);
      expect_known("lr_valid", lr_valid, 1);
    end
  end

  // Check the APB control outputs from the release on
  always @(negedge apb_clk) begin
    if (apb_checking) begin
      expect_known("apb_ready", apb_ready, 1);
      expect_known("apb_slverr", apb_slverr, 1);
      expect_known("apb_irq", apb_irq, 1);
    end
  end

  // Check every output once the walk has ended
  always @(negedge core_clk) begin
    if (all_checking) begin
      expect_known("dm_data", dm_data, 8);
      expect_known("dm_group", dm_group, 6);
      expect_known("lr_group", lr_group, 6);
      expect_known("lr_member", lr_member, 9);
      expect_known("lr_sq", lr_sq, 6);
      expect_known("lr_status", lr_status, 1);
      expect_known("lr_in_group", lr_in_group, 1);
      expect_known("lr_rs_ack", lr_rs_ack, 1);
      expect_known("lr_rx_mst", lr_rx_mst, 8);
      expect_known("lr_rx_mst_base", lr_rx_mst_base, 3);
      expect_known("lr_rx_rs_ack", lr_rx_rs_ack, 1);
      expect_known("scan_out", scan_out, 9);
    end
  end

  always @(negedge apb_clk) begin
    if (all_checking) begin
      expect_known("apb_rdata", apb_rdata, 32);
    end
  end

  // Count the cycles of the walk
  int unsigned walk_cycles;
  always @(posedge core_clk) begin
    if (core_checking && (dm_ready !== 1'b1)) begin
      walk_cycles++;
    end
  end

  initial begin
    $timeformat(-9, 3, " ns", 0);

    // Hold every input at its idle value, the resets still unknown
    scan_en = 1'b0;
    scan_mode = 1'b0;
    scan_in = '0;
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
    core_rst_n = 1'bx;
    apb_rst_n = 1'bx;
    #1ns;

    // Assert both resets for their minimum length
    $display("xcheck: asserting core_rst_n and apb_rst_n for %0d apb_clk cycles at %t",
             RESET_CYCLES, $realtime);
    core_rst_n = 1'b0;
    apb_rst_n = 1'b0;
    #(RESET_CYCLES * APB_PERIOD);

    // Release both and check the control outputs from here on
    core_rst_n = 1'b1;
    apb_rst_n = 1'b1;
    core_checking = 1'b1;
    apb_checking = 1'b1;
    $display("xcheck: released both resets at %t", $realtime);

    // Wait for the end of the walk
    fork
      wait (dm_ready === 1'b1);
      repeat (WALK_LIMIT) @(posedge core_clk);
    join_any
    disable fork;
    if (dm_ready !== 1'b1) begin
      $error("xcheck: dm_ready did not rise within %0d core_clk cycles of the release (it is %b)",
             WALK_LIMIT, dm_ready);
      misses["dm_ready rise"] = 1;
    end else begin
      $display("xcheck: dm_ready rose at %t, %0d core_clk cycles after the release",
               $realtime, walk_cycles);
    end

    // Check every output over the margin
    all_checking = 1'b1;
    repeat (MARGIN_CYCLES) @(posedge apb_clk);
    $display("xcheck: checked every output for %0d apb_clk cycles after the walk", MARGIN_CYCLES);

    // Report
    if (misses.size() == 0) begin
      $display("xcheck: every output known; XCHECK PASS");
    end else begin
      foreach (misses[name]) begin
        $display("xcheck: %s unknown in %0d samples", name, misses[name]);
      end
      $error("xcheck: %0d signal(s) unknown after reset; XCHECK FAIL", misses.size());
    end
    $finish;
  end

endmodule
