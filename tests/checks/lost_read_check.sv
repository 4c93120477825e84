// Check that a member without a join tag leaves its group's reads at the boundary after the next close
`timescale 1ns/1ps

// The scheduler's own assertion accepts every read of a member whose join tag is 0, since the RTL keeps no time of
// the loss. This checker keeps that time for every member, and the time of each group's close, and rejects a read of
// a member without a join tag from a list that was closed after the member lost its tag: such a member was not OK at
// that close, so that list must not hold it. The regression builds bind it into the top level.
module lost_read_check
  import vcat_pkg::*;
#(
  parameter int NUM_GROUPS = 24
) (
  input logic clk,
  input logic rst_n,
  input logic [1:0] state_write,
  input logic [8:0] state_addr,
  input read_record_t state_wdata,
  input read_record_t state_mask,
  input logic group_write,
  input logic group_ready,
  input logic [5:0] group_index,
  input logic [NUM_GROUPS-1:0] switched,
  input group_record_t [NUM_GROUPS-1:0] records,
  input logic [8:0] read_addr,
  input read_word0_t read_data,
  input logic r1_valid,
  input logic [5:0] r1_group
);

  longint unsigned cycle;
  longint unsigned tag_lost_at [512];
  longint unsigned last_close_at [NUM_GROUPS];
  longint unsigned list_closed_at [NUM_GROUPS];
  logic [8:0] r1_member;
  int unsigned losses;
  int unsigned checked_reads;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cycle <= 0;
      losses <= 0;
      checked_reads <= 0;
      for (int m = 0; m < 512; m++) begin
        tag_lost_at[m] <= 0;
      end
      for (int g = 0; g < NUM_GROUPS; g++) begin
        last_close_at[g] <= 0;
        list_closed_at[g] <= 0;
      end
    end else begin
      cycle <= cycle + 1;

      // A write of join tag 0 on port B of the read state is a loss of the member's join
      if (state_write[0] && (state_mask.word0.join_tag != 2'd0) && (state_wdata.word0.join_tag == 2'd0)) begin
        tag_lost_at[state_addr] <= cycle;
        losses <= losses + 1;
      end

      // A group write that sets the next list ready is the close that builds that list
      if (group_write && group_ready && (32'(group_index) < NUM_GROUPS)) begin
        last_close_at[group_index] <= cycle;
      end

      // At its boundary the group switches to the list of its last close
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (switched[g]) begin
          list_closed_at[g] <= last_close_at[g];
        end
      end

      if (r1_valid && (32'(r1_group) < NUM_GROUPS) && (read_data.join_tag == 2'd0)) begin
        checked_reads <= checked_reads + 1;
      end
    end
  end

  always_ff @(posedge clk) begin
    r1_member <= read_addr;
  end

  // A read of a member without a join tag comes from a list closed before its loss
  always_ff @(posedge clk) begin
    if (rst_n && r1_valid && (32'(r1_group) < NUM_GROUPS) && (records[r1_group].state == GROUP_ACTIVE)
        && (read_data.join_tag == 2'd0) && (list_closed_at[r1_group] > tag_lost_at[r1_member])) begin
      $error("lost_read_check: read of member %0d of group %0d without a join tag, lost at cycle %0d, from the list closed at cycle %0d",
             r1_member, r1_group, tag_lost_at[r1_member], list_closed_at[r1_group]);
    end
  end

  final begin
    $display("LOST_READ_CHECK: %0d join tags cleared, %0d reads of a member without one", losses, checked_reads);
  end

endmodule

bind vcat_deskew lost_read_check #(
  .NUM_GROUPS(NUM_GROUPS)
) u_lost_read_check (
  .clk(core_clk),
  .rst_n(core_reset_n),
  .state_write(read_state_b_write),
  .state_addr(read_state_b_addr),
  .state_wdata(read_state_b_wdata),
  .state_mask(read_state_b_mask),
  .group_write(group_write),
  .group_ready(group_ready),
  .group_index(group_index),
  .switched(switched),
  .records(records),
  .read_addr(state_read_addr),
  .read_data(read_state_a_rdata),
  .r1_valid(r1_valid),
  .r1_group(r1_group)
);
