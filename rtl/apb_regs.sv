// APB registers and mailbox
module apb_regs (
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic scan_en,

  // APB3 slave
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  output logic apb_irq,

  // Core side, synchronized here
  input  logic core_ready,
  input  logic core_alarm_toggle,
  input  logic core_acknowledge,
  input  logic [31:0] core_rdata,
  input  logic core_error,

  // Mailbox command, held while the request is high
  output logic mb_request,
  output logic mb_command_write,
  output logic [15:0] mb_addr,
  output logic [31:0] mb_wdata
);

  localparam logic [31:0] ID_VALUE = 32'h5643_4C01;

  logic ready_sync;
  logic ready_seen;
  logic alarm_sync;
  logic alarm_seen;
  logic alarm_change;
  logic acknowledge_sync;
  logic busy;
  logic setup;
  logic held;
  logic decode;
  logic access_write;
  logic [9:0] word;
  logic known;
  logic refused;
  logic write_allowed;
  logic [31:0] read_value;
  logic [2:0] irq_status;
  logic [2:0] irq_enable;
  logic [31:0] mb_result;
  logic mb_failed;
  logic mb_ending;
  logic command_start;
  logic command_done;
  logic command_abort;
  logic bank_enable;
  logic bank_clk;
  logic result_enable;
  logic result_clk;
  logic [31:0] result_next;

  sync_2ff u_ready_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .data_in(core_ready),
    .data_out(ready_sync)
  );

  sync_2ff u_alarm_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .data_in(core_alarm_toggle),
    .data_out(alarm_sync)
  );

  sync_2ff u_acknowledge_sync (
    .clk(apb_clk),
    .rst_n(apb_rst_n),
    .data_in(core_acknowledge),
    .data_out(acknowledge_sync)
  );

  assign busy = mb_request | acknowledge_sync;

  // Decode in the setup phase, act in the access phase
  assign setup = apb_sel & ~apb_enable;

  // Decode an access that waited for the end of reset as a setup phase
  assign held = apb_sel & apb_enable & ~apb_ready;
  assign decode = setup | held;
  assign word = apb_addr[11:2];
  assign known = (word <= 10'd7);
  assign refused = apb_write & busy & ((word == 10'd4) || (word == 10'd5) || (word == 10'd6));

  always_comb begin
    case (word)
      10'd0: read_value = ID_VALUE;
      10'd1: read_value = {29'd0, mb_failed, busy, ready_sync};
      10'd2: read_value = {29'd0, irq_status};
      10'd3: read_value = {29'd0, irq_enable};
      10'd4: read_value = {16'd0, mb_addr};
      10'd5: read_value = mb_wdata;
      10'd7: read_value = mb_result;
      default: read_value = 32'd0;
    endcase
  end

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      apb_rdata <= '0;
      apb_ready <= 1'b0;
      apb_slverr <= 1'b0;
      write_allowed <= 1'b0;
    end else begin
      apb_ready <= 1'b1;
      if (decode) begin
        apb_rdata <= apb_write ? 32'd0 : read_value;
        apb_slverr <= ~known | refused;
        write_allowed <= apb_write & known & ~refused;
      end else if (apb_sel && apb_enable) begin
        write_allowed <= 1'b0;
      end else begin
        apb_rdata <= '0;
        apb_slverr <= 1'b0;
        write_allowed <= 1'b0;
      end
    end
  end

  assign access_write = apb_sel & apb_enable & write_allowed;

  // Mailbox address and data, with no reset
  assign bank_enable = access_write & ((word == 10'd4) || (word == 10'd5) || (word == 10'd6));

  clock_gate u_bank_gate (
    .clk(apb_clk),
    .enable(bank_enable),
    .scan_en(scan_en),
    .gated_clk(bank_clk)
  );

  always_ff @(posedge bank_clk) begin
    if (word == 10'd4) begin
      mb_addr <= apb_wdata[15:0];
    end
    if (word == 10'd5) begin
      mb_wdata <= apb_wdata;
    end
    if (word == 10'd6) begin
      mb_command_write <= (apb_wdata[1:0] == 2'd2);
    end
  end

  // Start a command, or fail it at once while the core is not ready
  assign command_start = access_write & (word == 10'd6) & ((apb_wdata == 32'd1) || (apb_wdata == 32'd2));
  assign command_done = mb_request & acknowledge_sync;
  assign command_abort = mb_request & ~ready_sync;

  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      mb_request <= 1'b0;
      mb_failed <= 1'b0;
      mb_ending <= 1'b0;
    end else begin
      if (command_start) begin
        mb_request <= ready_sync;
        mb_failed <= ~ready_sync;
      end else if (command_abort) begin
        mb_request <= 1'b0;
        mb_failed <= 1'b1;
      end else if (command_done) begin
        mb_request <= 1'b0;
        mb_failed <= core_error;
      end

      // Hold an ended command until its acknowledge has fallen, so that mb_done never comes before the fall of mb_busy
      if (command_abort || command_done) begin
        mb_ending <= 1'b1;
      end else if (!acknowledge_sync) begin
        mb_ending <= 1'b0;
      end
    end
  end

  // Read result of the last command, with the gate open in reset as for the group entries
  assign result_enable = (command_done & ~mb_command_write & ~core_error) | ~apb_rst_n;
  assign result_next = core_rdata;

  clock_gate u_result_gate (
    .clk(apb_clk),
    .enable(result_enable),
    .scan_en(scan_en),
    .gated_clk(result_clk)
  );

  always_ff @(posedge result_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      mb_result <= '0;
    end else begin
      mb_result <= result_next;
    end
  end

  // Interrupt sources
  always_ff @(posedge apb_clk or negedge apb_rst_n) begin
    if (!apb_rst_n) begin
      ready_seen <= 1'b0;
      alarm_seen <= 1'b0;
      alarm_change <= 1'b0;
      irq_status <= '0;
      irq_enable <= '0;
      apb_irq <= 1'b0;
    end else begin
      ready_seen <= ready_sync;
      alarm_seen <= alarm_sync;

      // Take a change of the alarm toggle only after two ready cycles, and set the bit a cycle later unless ready
      // has fallen. Either reset alone moves the toggle or its synchronizer with no event, and the core reset's
      // clear of the toggle may cross one cycle ahead of the fall of ready.
      alarm_change <= (alarm_sync != alarm_seen) & ready_seen;

      if (access_write && (word == 10'd2)) begin
        irq_status <= irq_status & ~apb_wdata[2:0];
      end
      if (access_write && (word == 10'd3)) begin
        irq_enable <= apb_wdata[2:0];
      end
      if ((command_start && !ready_sync) || (mb_ending && !acknowledge_sync)) begin
        irq_status[0] <= 1'b1;
      end
      if (alarm_change && ready_sync) begin
        irq_status[1] <= 1'b1;
      end
      if (ready_seen && !ready_sync) begin
        irq_status[2] <= 1'b1;
      end
      apb_irq <= |(irq_status & irq_enable);
    end
  end

endmodule
