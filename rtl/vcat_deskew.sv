// VCAT/LCAS deskew engine
module vcat_deskew
  import vcat_pkg::*;
#(
  parameter int NUM_GROUPS = 24
) (
  input  logic core_clk,
  input  logic core_rst_n,
  input  logic apb_clk,
  input  logic apb_rst_n,
  input  logic scan_en,
  input  logic scan_mode,
  input  logic [8:0] scan_in,
  output logic [8:0] scan_out,
  input  logic pp_valid,
  input  logic [7:0] pp_data,
  input  logic [8:0] pp_member,
  input  logic pp_fs,
  input  logic pp_ovh,
  input  logic pp_k4,
  output logic dm_ready,
  output logic dm_valid,
  output logic [7:0] dm_data,
  output logic [5:0] dm_group,
  input  logic dm_credit,
  input  logic [5:0] dm_credit_group,
  output logic lr_valid,
  output logic [5:0] lr_group,
  output logic [8:0] lr_member,
  output logic [5:0] lr_sq,
  output logic lr_status,
  output logic lr_in_group,
  output logic lr_rs_ack,
  output logic [7:0] lr_rx_mst,
  output logic [2:0] lr_rx_mst_base,
  output logic lr_rx_rs_ack,
  input  logic apb_sel,
  input  logic apb_enable,
  input  logic apb_write,
  input  logic [11:0] apb_addr,
  input  logic [31:0] apb_wdata,
  output logic [31:0] apb_rdata,
  output logic apb_ready,
  output logic apb_slverr,
  output logic apb_irq
);

  // Check the group count against the accepted range
  if ((NUM_GROUPS < 24) || (NUM_GROUPS > 48)) begin : group_count_check
    $fatal(1, "vcat_deskew: NUM_GROUPS of %0d lies outside 24 to 48", NUM_GROUPS);
  end

  logic core_reset_n;
  logic apb_reset_n;

  // Port registers
  logic in_valid;
  logic [7:0] in_data;
  logic [8:0] in_member;
  logic in_fs;
  logic in_ovh;
  logic in_k4;
  logic credit_in;
  logic [5:0] credit_group_in;

  // Configuration and walk
  logic vc11;
  logic core_ready;
  logic init_active;
  logic [8:0] init_addr;
  logic [11:0] frame_count;
  logic bad_member;
  logic credit_overflow;

  // Write path
  logic count_valid;
  logic [5:0] count_group;
  logic [8:0] count_position;
  logic frame_start;
  logic push_valid;
  logic [2:0] push_bank;
  logic [10:0] push_addr;
  logic [63:0] push_data;
  logic write_state_read;
  logic [8:0] write_state_addr;
  logic write_state_grant;
  logic mb_write_state_read;
  logic mb_write_state_read_grant;
  logic mb_write_state_write;
  logic [8:0] mb_write_state_addr;
  logic [5:0] mb_write_state_group;
  logic mb_write_state_write_grant;
  write_record_t write_state_data;
  write_record_t write_state_visit;
  logic write_state_a_read;
  logic [8:0] write_state_a_addr;
  write_record_t write_state_a_rdata;
  logic [3:0] write_state_b_write;
  logic [8:0] write_state_b_addr;
  write_record_t write_state_b_wdata;
  write_record_t write_state_b_mask;
  logic [3:0][31:0] write_state_b_rdata;

  // Read-state ports
  logic state_read;
  logic [8:0] state_read_addr;
  read_word0_t read_state_a_rdata;
  logic [31:0] read_state_a_unused;
  logic read_state_b_read;
  logic [1:0] read_state_b_write;
  logic [8:0] read_state_b_addr;
  read_record_t read_state_b_wdata;
  read_record_t read_state_b_mask;
  read_record_t read_state_b_rdata;
  logic read_state_write_next;
  logic [8:0] read_state_write_next_addr;

  // Group state
  logic [NUM_GROUPS-1:0] config_enable;
  logic [NUM_GROUPS-1:0] config_lcas;
  group_record_t [NUM_GROUPS-1:0] records;
  logic [NUM_GROUPS-1:0][3:0] credit;
  logic [NUM_GROUPS-1:0][11:0] count;
  logic [NUM_GROUPS-1:0][11:0] offset;
  logic [NUM_GROUPS-1:0][12:0] column;
  logic [NUM_GROUPS-1:0][8:0] current;
  logic [NUM_GROUPS-1:0] current_last;
  logic [NUM_GROUPS-1:0] select_b;
  logic [NUM_GROUPS-1:0] ready;
  logic [NUM_GROUPS-1:0] rs_ack;
  logic [NUM_GROUPS-1:0] has_data;
  logic [NUM_GROUPS-1:0] at_boundary;
  logic [NUM_GROUPS-1:0] switched;
  logic [NUM_GROUPS-1:0] overrun_request;
  logic [NUM_GROUPS-1:0] wait_full;
  logic [NUM_GROUPS-1:0] ref_valid;
  logic [NUM_GROUPS-1:0][8:0] ref_member;
  logic [NUM_GROUPS-1:0][8:0] ref_origin;
  logic group_write;
  logic [5:0] group_index;
  group_record_t group_record;
  logic group_activate;
  logic [11:0] group_offset;
  logic group_restart;
  logic group_ready;
  logic group_changed;
  logic group_reference;
  logic group_reference_later;
  logic config_write;
  logic [5:0] config_group;
  logic config_enable_in;
  logic config_lcas_in;

  // Read path
  logic grant_valid;
  logic [5:0] grant_group;
  logic [NUM_GROUPS-1:0] grant;
  logic r1_valid;
  logic r1_consecutive;
  logic r1_continue;
  logic [5:0] r1_group;
  logic [8:0] r1_member_next;
  logic r1_next_last;
  logic [11:0] r1_offset_next;
  logic [12:0] r1_column_next;
  logic r1_has_data;
  logic r1_at_boundary;
  logic r2_valid;
  logic [5:0] r2_group;
  logic [2:0] r2_bank;
  logic [8:0] r2_origin;
  logic [8:0] r2_offset;
  logic [10:0] r2_base;
  logic [7:0][2:0] bank_room;
  logic [7:0] bank_read;
  logic [10:0] bank_addr;
  logic [2:0] lane;
  logic [7:0][7:0] lane_data;

  // Reports, alarms and mailbox
  logic report_valid;
  report_t report;
  logic alarm_event;
  logic alarm_toggle;
  logic mb_request_apb;
  logic mb_request;
  logic mb_command_write;
  logic [15:0] mb_addr;
  logic [31:0] mb_wdata;
  logic mb_acknowledge;
  logic [31:0] mb_rdata;
  logic mb_error;

  // Scan chains are stitched after synthesis
  assign scan_out = '0;

  reset_sync u_core_reset_sync (
    .clk(core_clk),
    .rst_port_n(core_rst_n),
    .scan_mode(scan_mode),
    .rst_n(core_reset_n)
  );

  reset_sync u_apb_reset_sync (
    .clk(apb_clk),
    .rst_port_n(apb_rst_n),
    .scan_mode(scan_mode),
    .rst_n(apb_reset_n)
  );

  // Register the pointer processor and credit inputs, taken only while ready
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      in_valid <= 1'b0;
      credit_in <= 1'b0;
    end else begin
      in_valid <= pp_valid & dm_ready;
      credit_in <= dm_credit & dm_ready;
    end
  end

  always_ff @(posedge core_clk) begin
    in_data <= pp_data;
    in_member <= pp_member;
    in_fs <= pp_fs;
    in_ovh <= pp_ovh;
    in_k4 <= pp_k4;
    credit_group_in <= dm_credit_group;
  end

  // Drive the ready port from its own register
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      dm_ready <= 1'b0;
    end else begin
      dm_ready <= core_ready;
    end
  end

  // Toggle on each alarm for the APB side
  always_ff @(posedge core_clk or negedge core_reset_n) begin
    if (!core_reset_n) begin
      alarm_toggle <= 1'b0;
    end else if (alarm_event) begin
      alarm_toggle <= ~alarm_toggle;
    end
  end

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : reference
    assign ref_valid[g] = records[g].ref_valid;
    assign ref_member[g] = records[g].ref_member;
    assign ref_origin[g] = records[g].ref_origin;
  end

  write_stage #(
    .NUM_GROUPS(NUM_GROUPS)
  ) u_write_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .vc11(vc11),
    .in_valid(in_valid),
    .in_data(in_data),
    .in_member(in_member),
    .in_fs(in_fs),
    .in_ovh(in_ovh),
    .in_k4(in_k4),
    .bad_member(bad_member),
    .frame_count(frame_count),
    .ref_valid(ref_valid),
    .ref_member(ref_member),
    .ref_origin(ref_origin),
    .reference_write(group_write & group_reference),
    .reference_group(group_index),
    .count_valid(count_valid),
    .count_group(count_group),
    .count_position(count_position),
    .frame_start(frame_start),
    .push_valid(push_valid),
    .push_bank(push_bank),
    .push_addr(push_addr),
    .push_data(push_data),
    .init_active(init_active),
    .init_addr(init_addr),
    .controller_read(write_state_read),
    .controller_addr(write_state_addr),
    .controller_grant(write_state_grant),
    .mb_read(mb_write_state_read),
    .mb_addr(mb_write_state_addr),
    .mb_read_grant(mb_write_state_read_grant),
    .read_data(write_state_data),
    .controller_data(write_state_visit),
    .mb_write(mb_write_state_write),
    .mb_group(mb_write_state_group),
    .mb_write_grant(mb_write_state_write_grant),
    .a_read(write_state_a_read),
    .a_addr(write_state_a_addr),
    .a_rdata(write_state_a_rdata),
    .b_write(write_state_b_write),
    .b_addr(write_state_b_addr),
    .b_wdata(write_state_b_wdata),
    .b_mask(write_state_b_mask)
  );

  state_sram #(
    .RECORD_WIDTH($bits(write_word0_t))
  ) u_write_state_0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .a_read(write_state_a_read),
    .a_addr(write_state_a_addr),
    .a_rdata(write_state_a_rdata.word0),
    .b_read(1'b0),
    .b_write(write_state_b_write[0]),
    .b_addr(write_state_b_addr),
    .b_wdata(write_state_b_wdata.word0),
    .b_mask(write_state_b_mask.word0),
    .b_rdata(write_state_b_rdata[0])
  );

  state_sram #(
    .RECORD_WIDTH($bits(write_word1_t))
  ) u_write_state_1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .a_read(write_state_a_read),
    .a_addr(write_state_a_addr),
    .a_rdata(write_state_a_rdata.word1),
    .b_read(1'b0),
    .b_write(write_state_b_write[1]),
    .b_addr(write_state_b_addr),
    .b_wdata(write_state_b_wdata.word1),
    .b_mask(write_state_b_mask.word1),
    .b_rdata(write_state_b_rdata[1])
  );

  state_sram #(
    .RECORD_WIDTH($bits(write_word2_t))
  ) u_write_state_2 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .a_read(write_state_a_read),
    .a_addr(write_state_a_addr),
    .a_rdata(write_state_a_rdata.word2),
    .b_read(1'b0),
    .b_write(write_state_b_write[2]),
    .b_addr(write_state_b_addr),
    .b_wdata(write_state_b_wdata.word2),
    .b_mask(write_state_b_mask.word2),
    .b_rdata(write_state_b_rdata[2])
  );

  state_sram #(
    .RECORD_WIDTH($bits(write_word3_t))
  ) u_write_state_3 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .a_read(write_state_a_read),
    .a_addr(write_state_a_addr),
    .a_rdata(write_state_a_rdata.word3),
    .b_read(1'b0),
    .b_write(write_state_b_write[3]),
    .b_addr(write_state_b_addr),
    .b_wdata(write_state_b_wdata.word3),
    .b_mask(write_state_b_mask.word3),
    .b_rdata(write_state_b_rdata[3])
  );

  state_sram #(
    .RECORD_WIDTH($bits(read_word0_t))
  ) u_read_state_0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .a_read(state_read),
    .a_addr(state_read_addr),
    .a_rdata(read_state_a_rdata),
    .b_read(read_state_b_read),
    .b_write(read_state_b_write[0]),
    .b_addr(read_state_b_addr),
    .b_wdata(read_state_b_wdata.word0),
    .b_mask(read_state_b_mask.word0),
    .b_rdata(read_state_b_rdata.word0)
  );

  state_sram #(
    .RECORD_WIDTH($bits(read_word1_t))
  ) u_read_state_1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_mode(scan_mode),
    .a_read(1'b0),
    .a_addr(state_read_addr),
    .a_rdata(read_state_a_unused),
    .b_read(read_state_b_read),
    .b_write(read_state_b_write[1]),
    .b_addr(read_state_b_addr),
    .b_wdata(read_state_b_wdata.word1),
    .b_mask(read_state_b_mask.word1),
    .b_rdata(read_state_b_rdata.word1)
  );

  group_state #(
    .NUM_GROUPS(NUM_GROUPS)
  ) u_group_state (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .vc11(vc11),
    .count_valid(count_valid),
    .count_group(count_group),
    .count_position(count_position),
    .frame_start(frame_start),
    .credit_valid(credit_in & (32'(credit_group_in) < NUM_GROUPS)),
    .credit_group(credit_group_in),
    .grant(grant),
    .credit_overflow(credit_overflow),
    .r1_valid(r1_valid),
    .r1_consecutive(r1_consecutive),
    .r1_group(r1_group),
    .r1_member_next(r1_member_next),
    .r1_next_last(r1_next_last),
    .r1_offset_next(r1_offset_next),
    .r1_column_next(r1_column_next),
    .r1_has_data(r1_has_data),
    .r1_at_boundary(r1_at_boundary),
    .r1_continue(r1_continue),
    .record_write(group_write),
    .record_group(group_index),
    .record_in(group_record),
    .activate(group_activate),
    .activate_offset(group_offset),
    .restart(group_restart),
    .set_ready(group_ready),
    .set_changed(group_changed),
    .reference_change(group_reference),
    .reference_later(group_reference_later),
    .config_write(config_write),
    .config_group(config_group),
    .config_enable_in(config_enable_in),
    .config_lcas_in(config_lcas_in),
    .config_enable(config_enable),
    .config_lcas(config_lcas),
    .records(records),
    .credit(credit),
    .count(count),
    .offset(offset),
    .column(column),
    .current(current),
    .current_last(current_last),
    .select_b(select_b),
    .ready(ready),
    .rs_ack(rs_ack),
    .has_data(has_data),
    .at_boundary(at_boundary),
    .switched(switched),
    .overrun_request(overrun_request),
    .wait_full(wait_full)
  );

  controller #(
    .NUM_GROUPS(NUM_GROUPS)
  ) u_controller (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .vc11(vc11),
    .core_ready(core_ready),
    .init_active(init_active),
    .init_addr(init_addr),
    .frame_count(frame_count),
    .write_state_read(write_state_read),
    .write_state_addr(write_state_addr),
    .write_state_grant(write_state_grant),
    .mb_write_state_read(mb_write_state_read),
    .mb_write_state_read_grant(mb_write_state_read_grant),
    .mb_write_state_write(mb_write_state_write),
    .mb_write_state_addr(mb_write_state_addr),
    .mb_write_state_group(mb_write_state_group),
    .mb_write_state_write_grant(mb_write_state_write_grant),
    .write_state_data(write_state_data),
    .write_state_visit(write_state_visit),
    .read_state_read(read_state_b_read),
    .read_state_write(read_state_b_write),
    .read_state_addr(read_state_b_addr),
    .read_state_wdata(read_state_b_wdata),
    .read_state_mask(read_state_b_mask),
    .read_state_rdata(read_state_b_rdata),
    .read_state_write_next(read_state_write_next),
    .read_state_write_next_addr(read_state_write_next_addr),
    .records(records),
    .count(count),
    .offset(offset),
    .config_enable(config_enable),
    .config_lcas(config_lcas),
    .select_b(select_b),
    .ready(ready),
    .rs_ack(rs_ack),
    .overrun_request(overrun_request),
    .wait_full(wait_full),
    .at_boundary(at_boundary),
    .group_write(group_write),
    .group_index(group_index),
    .group_record(group_record),
    .group_activate(group_activate),
    .group_offset(group_offset),
    .group_restart(group_restart),
    .group_ready(group_ready),
    .group_changed(group_changed),
    .group_reference(group_reference),
    .group_reference_later(group_reference_later),
    .config_write(config_write),
    .config_group(config_group),
    .config_enable_in(config_enable_in),
    .config_lcas_in(config_lcas_in),
    .report_valid(report_valid),
    .report(report),
    .alarm_event(alarm_event),
    .bad_member(bad_member),
    .credit_overflow(credit_overflow),
    .mb_request(mb_request),
    .mb_command_write(mb_command_write),
    .mb_space(mb_addr[15:12]),
    .mb_index(mb_addr[11:0]),
    .mb_wdata(mb_wdata),
    .mb_acknowledge(mb_acknowledge),
    .mb_rdata(mb_rdata),
    .mb_error(mb_error)
  );

  scheduler #(
    .NUM_GROUPS(NUM_GROUPS)
  ) u_scheduler (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .vc11(vc11),
    .records(records),
    .credit(credit),
    .count(count),
    .offset(offset),
    .column(column),
    .current(current),
    .current_last(current_last),
    .select_b(select_b),
    .has_data(has_data),
    .at_boundary(at_boundary),
    .switched(switched),
    .bank_room(bank_room),
    .state_write(read_state_write_next),
    .state_write_addr(read_state_write_next_addr),
    .r1_continue(r1_continue),
    .paced_group(count_group),
    .grant_valid(grant_valid),
    .grant_group(grant_group),
    .grant(grant),
    .state_read(state_read),
    .state_read_addr(state_read_addr),
    .state_data(read_state_a_rdata),
    .r1_valid(r1_valid),
    .r1_consecutive(r1_consecutive),
    .r1_group(r1_group),
    .r1_member_next(r1_member_next),
    .r1_next_last(r1_next_last),
    .r1_offset_next(r1_offset_next),
    .r1_column_next(r1_column_next),
    .r1_has_data(r1_has_data),
    .r1_at_boundary(r1_at_boundary),
    .r2_valid(r2_valid),
    .r2_group(r2_group),
    .r2_bank(r2_bank),
    .r2_origin(r2_origin),
    .r2_offset(r2_offset),
    .r2_base(r2_base)
  );

  bank_port u_bank_port_0 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .push(push_valid & (push_bank == 3'd0)),
    .push_addr(push_addr),
    .push_data(push_data),
    .room(bank_room[0]),
    .read(bank_read[0]),
    .read_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data[0])
  );

  bank_port u_bank_port_1 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .push(push_valid & (push_bank == 3'd1)),
    .push_addr(push_addr),
    .push_data(push_data),
    .room(bank_room[1]),
    .read(bank_read[1]),
    .read_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data[1])
  );

  bank_port u_bank_port_2 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .push(push_valid & (push_bank == 3'd2)),
    .push_addr(push_addr),
    .push_data(push_data),
    .room(bank_room[2]),
    .read(bank_read[2]),
    .read_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data[2])
  );

  bank_port u_bank_port_3 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .push(push_valid & (push_bank == 3'd3)),
    .push_addr(push_addr),
    .push_data(push_data),
    .room(bank_room[3]),
    .read(bank_read[3]),
    .read_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data[3])
  );

  bank_port u_bank_port_4 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .push(push_valid & (push_bank == 3'd4)),
    .push_addr(push_addr),
    .push_data(push_data),
    .room(bank_room[4]),
    .read(bank_read[4]),
    .read_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data[4])
  );

  bank_port u_bank_port_5 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .push(push_valid & (push_bank == 3'd5)),
    .push_addr(push_addr),
    .push_data(push_data),
    .room(bank_room[5]),
    .read(bank_read[5]),
    .read_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data[5])
  );

  bank_port u_bank_port_6 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .push(push_valid & (push_bank == 3'd6)),
    .push_addr(push_addr),
    .push_data(push_data),
    .room(bank_room[6]),
    .read(bank_read[6]),
    .read_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data[6])
  );

  bank_port u_bank_port_7 (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .scan_en(scan_en),
    .scan_mode(scan_mode),
    .push(push_valid & (push_bank == 3'd7)),
    .push_addr(push_addr),
    .push_data(push_data),
    .room(bank_room[7]),
    .read(bank_read[7]),
    .read_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data[7])
  );

  read_stage u_read_stage (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .vc11(vc11),
    .r2_valid(r2_valid),
    .r2_group(r2_group),
    .r2_bank(r2_bank),
    .r2_origin(r2_origin),
    .r2_offset(r2_offset),
    .r2_base(r2_base),
    .bank_read(bank_read),
    .bank_addr(bank_addr),
    .lane(lane),
    .lane_data(lane_data),
    .dm_valid(dm_valid),
    .dm_data(dm_data),
    .dm_group(dm_group)
  );

  lcas_report u_lcas_report (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .report_valid(report_valid),
    .report(report),
    .lr_valid(lr_valid),
    .lr_group(lr_group),
    .lr_member(lr_member),
    .lr_sq(lr_sq),
    .lr_status(lr_status),
    .lr_in_group(lr_in_group),
    .lr_rs_ack(lr_rs_ack),
    .lr_rx_mst(lr_rx_mst),
    .lr_rx_mst_base(lr_rx_mst_base),
    .lr_rx_rs_ack(lr_rx_rs_ack)
  );

  // Mailbox request into the core domain
  sync_2ff u_mailbox_sync (
    .clk(core_clk),
    .rst_n(core_reset_n),
    .data_in(mb_request_apb),
    .data_out(mb_request)
  );

  apb_regs u_apb_regs (
    .apb_clk(apb_clk),
    .apb_rst_n(apb_reset_n),
    .scan_en(scan_en),
    .apb_sel(apb_sel),
    .apb_enable(apb_enable),
    .apb_write(apb_write),
    .apb_addr(apb_addr),
    .apb_wdata(apb_wdata),
    .apb_rdata(apb_rdata),
    .apb_ready(apb_ready),
    .apb_slverr(apb_slverr),
    .apb_irq(apb_irq),
    .core_ready(core_ready),
    .core_alarm_toggle(alarm_toggle),
    .core_acknowledge(mb_acknowledge),
    .core_rdata(mb_rdata),
    .core_error(mb_error),
    .mb_request(mb_request_apb),
    .mb_command_write(mb_command_write),
    .mb_addr(mb_addr),
    .mb_wdata(mb_wdata)
  );

  // Check every grant reaches the demapper port at R5, and every byte had a grant
  assert property (@(posedge core_clk) disable iff (!core_reset_n)
                   !$past(grant_valid, 5) || (dm_valid && (dm_group == $past(grant_group, 5))))
    else $error("vcat_deskew: grant did not reach dm_data at R5");
  assert property (@(posedge core_clk) disable iff (!core_reset_n) !dm_valid || $past(grant_valid, 5))
    else $error("vcat_deskew: byte without a grant");

endmodule
