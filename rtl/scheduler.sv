// Scheduler
module scheduler
  import vcat_pkg::*;
#(
  parameter int NUM_GROUPS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic vc11,

  // Group entries
  input  group_record_t [NUM_GROUPS-1:0] records,
  input  logic [NUM_GROUPS-1:0][3:0] credit,
  input  logic [NUM_GROUPS-1:0][11:0] count,
  input  logic [NUM_GROUPS-1:0][11:0] offset,
  input  logic [NUM_GROUPS-1:0][12:0] column,
  input  logic [NUM_GROUPS-1:0][8:0] current,
  input  logic [NUM_GROUPS-1:0] current_last,
  input  logic [NUM_GROUPS-1:0] select_b,
  input  logic [NUM_GROUPS-1:0] has_data,
  input  logic [NUM_GROUPS-1:0] at_boundary,
  input  logic [NUM_GROUPS-1:0] switched,

  // Blocking conditions
  input  logic [7:0][2:0] bank_room,
  input  logic state_write,
  input  logic [8:0] state_write_addr,
  input  logic r1_continue,
  input  logic [5:0] paced_group,

  // R0 grant and read-state read
  output logic grant_valid,
  output logic [5:0] grant_group,
  output logic [NUM_GROUPS-1:0] grant,
  output logic state_read,
  output logic [8:0] state_read_addr,

  // R1 read state and walk update
  input  read_word0_t state_data,
  output logic r1_valid,
  output logic r1_consecutive,
  output logic [5:0] r1_group,
  output logic [8:0] r1_member_next,
  output logic r1_next_last,
  output logic [11:0] r1_offset_next,
  output logic [12:0] r1_column_next,
  output logic r1_has_data,
  output logic r1_at_boundary,

  // R2 read towards the read stage
  output logic r2_valid,
  output logic [5:0] r2_group,
  output logic [2:0] r2_bank,
  output logic [8:0] r2_origin,
  output logic [8:0] r2_offset,
  output logic [10:0] r2_base
);

  // Keep a local copy of the line type, a static setting with a wide fan-out
  logic line_vc11;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      line_vc11 <= 1'b0;
    end else begin
      line_vc11 <= vc11;
    end
  end

  logic [NUM_GROUPS-1:0] eligible;
  logic [7:0] bank_free;
  logic [7:0] slot_now;
  logic [7:0] slot_next;
  logic [NUM_GROUPS-1:0] blocked;
  logic next_written;
  logic [NUM_GROUPS-1:0] r1_pick;
  logic [NUM_GROUPS-1:0] r1_onehot;
  logic [NUM_GROUPS-1:0] upper;
  logic [NUM_GROUPS-1:0] upper_eligible;
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

  logic [5:0] last_group;
  logic [5:0] winner;
  logic found_upper;
  logic found_any;
  logic [NUM_GROUPS-1:0] pick_upper;
  logic [NUM_GROUPS-1:0] pick_any;
  logic [NUM_GROUPS-1:0] grant_onehot;
  logic [NUM_GROUPS-1:0] entry_onehot;
  logic r1_paced;
  logic consecutive_pick;
  logic ordinary_pick;
  logic consecutive_grant;
  logic next_busy;
  logic next_hit;
  logic write_now;
  logic [8:0] write_now_addr;
  logic [8:0] r0_member;
  logic [11:0] r0_offset;
  logic [11:0] r0_count;
  logic [12:0] r0_column;
  logic r0_select_b;
  logic r0_current_last;
  logic [8:0] r0_head;
  logic r0_head_last;

  // Keep the lowest set bit: the lowest bit of each block of eight, in the lowest block that has one
  localparam int BLOCKS = (NUM_GROUPS + 7) / 8;

  function automatic logic [7:0] lowest_of_eight(input logic [7:0] request);
    logic [7:0] below;
    below = request << 1;
    below = below | (below << 1);
    below = below | (below << 2);
    below = below | (below << 4);
    lowest_of_eight = request & ~below;
  endfunction

  function automatic logic [NUM_GROUPS-1:0] lowest_bit(input logic [NUM_GROUPS-1:0] request);
    logic [BLOCKS*8-1:0] padded;
    logic [7:0] block_any;
    logic [7:0] block_first;
    logic [BLOCKS*8-1:0] picked;
    padded = '0;
    padded[NUM_GROUPS-1:0] = request;
    block_any = '0;
    for (int b = 0; b < BLOCKS; b++) begin
      block_any[b] = |padded[b*8 +: 8];
    end
    block_first = lowest_of_eight(block_any);
    for (int b = 0; b < BLOCKS; b++) begin
      picked[b*8 +: 8] = block_first[b] ? lowest_of_eight(padded[b*8 +: 8]) : 8'd0;
    end
    lowest_bit = picked[NUM_GROUPS-1:0];
  endfunction

  logic [8:0] r1_member;
  logic [11:0] r1_offset;
  logic [11:0] r1_count;
  logic [12:0] r1_column;
  logic [12:0] column_step;
  logic [12:0] string_last;
  logic r1_select_b;
  logic r1_current_last;
  logic [8:0] r1_head;
  logic r1_head_last;
  logic [11:0] offset_step;
  logic ready_hold;
  logic ready_step;
  logic next_last;
  logic [8:0] next_member;
  logic [8:0] pick_member;
  logic pick_last;
  logic [11:0] pick_offset;
  logic [12:0] pick_column;

  // Mark the group of the read in R1
  assign r1_onehot = r1_pick & {NUM_GROUPS{r1_valid}};

  // Free a bank for this pick when it writes all its queued words in the two cycles before the pick reaches R2, which
  // are free when the reads in R2 and R1 go to other banks. The word that the pick needs was queued four cycles or more
  // before, so it is one of them or one written already.
  for (genvar b = 0; b < 8; b++) begin : bank
    assign slot_now[b] = ~(r2_valid & (r2_bank == 3'(b)));
    assign slot_next[b] = ~(r1_valid & (r1_member[2:0] == 3'(b)));
    assign bank_free[b] = bank_room[b][0]
                        | (bank_room[b][1] & (slot_now[b] | slot_next[b]))
                        | (bank_room[b][2] & slot_now[b] & slot_next[b]);
  end

  // A group reads when active, with a credit, data, a free bank, no read in R1 and no switch in the cycle before
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : request
    assign eligible[g] = (records[g].state == GROUP_ACTIVE)
                       & (credit[g] != 4'd0)
                       & has_data[g]
                       & ~at_boundary[g]
                       & ~switched[g]
                       & ~r1_onehot[g]
                       & bank_free[current[g][2:0]]
                       & ~blocked[g];
    if (g == 0) begin : first
      assign upper[g] = 1'b0;
    end else begin : later
      assign upper[g] = (6'(g) > last_group);
    end
  end

  // Keep off a member whose read state is written next cycle, judged on the member that will be current;
  // the late next member of the group in R1 is compared once, centrally
  assign next_written = state_write & (state_write_addr == r1_member_next);

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : conflict
    logic current_written;
    assign current_written = state_write & (state_write_addr == current[g]);
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        blocked[g] <= 1'b0;
      end else begin
        blocked[g] <= r1_onehot[g] ? next_written : current_written;
      end
    end
  end

  // Round robin from the group after the last winner, as two lowest-bit picks in parallel
  assign upper_eligible = eligible & upper;
  assign found_upper = |upper_eligible;
  assign found_any = |eligible;
  assign pick_upper = lowest_bit(upper_eligible);
  assign pick_any = lowest_bit(eligible);
  assign grant_onehot = found_upper ? pick_upper : pick_any;

  // Let the group in R1 read its next member when no group is eligible, and ahead of the round robin while the latest
  // payload byte of a reference member came from its own, so that a group whose bytes come back to back is read at
  // their pace.
  // Its conditions are registered, so the arbitration never waits for the read state; the next member's bank and a
  // port B write of its record, which are known only once the read state arrives, cancel the pick before it takes a
  // credit or a bank, and the cycle then has no read.
  assign r1_paced = (r1_group == paced_group);
  assign consecutive_pick = (~found_any | r1_paced) & r1_continue & r1_has_data & ~r1_at_boundary;
  assign ordinary_pick = found_any & ~consecutive_pick;
  assign next_busy = ~bank_free[r1_member_next[2:0]];
  assign next_hit = write_now & (write_now_addr == r1_member_next);
  assign consecutive_grant = consecutive_pick & ~next_busy & ~next_hit;

  // Keep the port B write of this cycle, announced in the cycle before
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      write_now <= 1'b0;
    end else begin
      write_now <= state_write;
    end
  end

  always_ff @(posedge clk) begin
    write_now_addr <= state_write_addr;
  end

  // Encode the winner and select its entry with AND-OR trees, the entry in R1 for a consecutive pick
  assign entry_onehot = consecutive_pick ? r1_pick : grant_onehot;

  always_comb begin
    winner = '0;
    r0_member = '0;
    r0_offset = '0;
    r0_count = '0;
    r0_column = '0;
    r0_select_b = 1'b0;
    r0_current_last = 1'b0;
    r0_head = '0;
    r0_head_last = 1'b0;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      winner = winner | (entry_onehot[g] ? 6'(g) : 6'd0);
      r0_member = r0_member | (entry_onehot[g] ? current[g] : 9'd0);
      r0_offset = r0_offset | (entry_onehot[g] ? offset[g] : 12'd0);
      r0_count = r0_count | (entry_onehot[g] ? count[g] : 12'd0);
      r0_column = r0_column | (entry_onehot[g] ? column[g] : 13'd0);
      r0_select_b = r0_select_b | (entry_onehot[g] & select_b[g]);
      r0_current_last = r0_current_last | (entry_onehot[g] & current_last[g]);
      r0_head = r0_head | (entry_onehot[g] ? (select_b[g] ? records[g].head_b : records[g].head_a) : 9'd0);
      r0_head_last = r0_head_last | (entry_onehot[g] & (select_b[g] ? records[g].head_b_last : records[g].head_a_last));
    end
  end

  // Take the walk position of a consecutive pick from the R1 results, as the entry holds it after this cycle
  assign pick_member = consecutive_pick ? r1_member_next : r0_member;
  assign pick_last = consecutive_pick ? r1_next_last : r0_current_last;
  assign pick_offset = consecutive_pick ? r1_offset_next : r0_offset;
  assign pick_column = consecutive_pick ? r1_column_next : r0_column;

  assign grant_valid = ordinary_pick | consecutive_grant;
  assign grant = grant_onehot & {NUM_GROUPS{~consecutive_pick}};
  assign grant_group = winner;
  assign state_read_addr = pick_member;

  // Read the record of a pick cancelled for its bank too, so that the enable waits for the address compare only
  assign state_read = ordinary_pick | (consecutive_pick & ~next_hit);

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      last_group <= '0;
      r1_valid <= 1'b0;
      r1_consecutive <= 1'b0;
      r1_pick <= '0;
    end else begin
      r1_valid <= ordinary_pick | consecutive_grant;
      r1_consecutive <= consecutive_grant;
      if (ordinary_pick) begin
        last_group <= winner;
        r1_pick <= grant_onehot;
      end
    end
  end

  // R0 to R1. The fields count only with r1_valid, so they load whenever the group in R1 may continue, and the load
  // waits for neither its data nor its boundary.
  always_ff @(posedge clk) begin
    if (found_any || r1_continue) begin
      r1_group <= winner;
      r1_member <= pick_member;
      r1_offset <= pick_offset;
      r1_count <= r0_count;
      r1_column <= pick_column;
      r1_select_b <= r0_select_b;
      r1_current_last <= pick_last;
      r1_head <= r0_head;
      r1_head_last <= r0_head_last;
    end
  end

  // Step the offset after the last member of a column, known since R0; only the next member comes late
  assign offset_step = add_one(r1_offset, line_vc11);
  assign ready_hold = fill_reaches(r1_count, r1_offset, 11'd0, 10'd15, line_vc11);
  assign ready_step = fill_reaches(r1_count, offset_step, 11'd0, 10'd15, line_vc11);

  assign next_last = r1_select_b ? state_data.last_b : state_data.last_a;
  assign next_member = r1_select_b ? state_data.next_b : state_data.next_a;

  assign r1_member_next = r1_current_last ? r1_head : next_member;
  assign r1_next_last = r1_current_last ? r1_head_last : next_last;
  assign r1_offset_next = r1_current_last ? offset_step : r1_offset;
  assign r1_has_data = r1_current_last ? ready_step : ready_hold;
  assign string_last = line_vc11 ? 13'(STRING_VC11 - 1) : 13'(STRING_VC12 - 1);
  assign column_step = r1_column + 13'd1;
  assign r1_column_next = r1_current_last ? column_step : r1_column;

  // Find the boundary without the increment, because a consecutive pick waits for it
  assign r1_at_boundary = r1_current_last & (r1_column == string_last);

  // R1 to R2, origin taken straight from the memory
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r2_valid <= 1'b0;
    end else begin
      r2_valid <= r1_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (r1_valid) begin
      r2_group <= r1_group;
      r2_bank <= r1_member[2:0];
      r2_origin <= state_data.origin;
      r2_offset <= r1_offset[8:0];
      r2_base <= line_vc11 ? (11'(r1_member[8:3]) * 11'd48) : {r1_member[7:3], 6'd0};
    end
  end

  // Check a grant holds a credit
  assert property (@(posedge clk) disable iff (!rst_n) !grant_valid || (credit[grant_group[GROUP_BITS-1:0]] != 4'd0))
    else $error("scheduler: grant without a credit");

  // Check each read steps the offset by one at most, and only after the last member
  assert property (@(posedge clk) disable iff (!rst_n) !r1_valid || (r1_offset_next == (r1_current_last ? offset_step : r1_offset)))
    else $error("scheduler: read offset moved by more than one");

  // Check the member read belongs to its group's current alignment, so its origin has not moved since it joined. A
  // member that lost its alignment has no join tag, and keeps its origin until it joins again.
  assert property (@(posedge clk) disable iff (!rst_n)
                   !(r1_valid && (records[r1_group[GROUP_BITS-1:0]].state == GROUP_ACTIVE))
                   || (state_data.join_tag == records[r1_group[GROUP_BITS-1:0]].generation) || (state_data.join_tag == 2'd0))
    else $error("scheduler: read of a member outside its group's alignment");

endmodule
