// Group state
module group_state
  import vcat_pkg::*;
#(
  parameter int NUM_GROUPS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_en,
  input  logic vc11,

  // Bytes written by each reference member
  input  logic count_valid,
  input  logic [5:0] count_group,
  input  logic [8:0] count_position,
  input  logic frame_start,

  // Credits in and grants at R0
  input  logic credit_valid,
  input  logic [5:0] credit_group,
  input  logic [NUM_GROUPS-1:0] grant,
  output logic credit_overflow,

  // Walk update at R1
  input  logic r1_valid,
  input  logic r1_consecutive,
  input  logic [5:0] r1_group,
  input  logic [8:0] r1_member_next,
  input  logic r1_next_last,
  input  logic [11:0] r1_offset_next,
  input  logic [12:0] r1_column_next,
  input  logic r1_has_data,
  input  logic r1_at_boundary,
  output logic r1_continue,

  // Controller writes
  input  logic record_write,
  input  logic [5:0] record_group,
  input  group_record_t record_in,
  input  logic activate,
  input  logic [11:0] activate_offset,
  input  logic restart,
  input  logic set_ready,
  input  logic set_changed,
  input  logic reference_change,
  input  logic reference_later,

  // Configuration writes
  input  logic config_write,
  input  logic [5:0] config_group,
  input  logic config_enable_in,
  input  logic config_lcas_in,

  // Entries
  output logic [NUM_GROUPS-1:0] config_enable,
  output logic [NUM_GROUPS-1:0] config_lcas,
  output group_record_t [NUM_GROUPS-1:0] records,
  output logic [NUM_GROUPS-1:0][3:0] credit,
  output logic [NUM_GROUPS-1:0][11:0] count,
  output logic [NUM_GROUPS-1:0][11:0] offset,
  output logic [NUM_GROUPS-1:0][12:0] column,
  output logic [NUM_GROUPS-1:0][8:0] current,
  output logic [NUM_GROUPS-1:0] current_last,
  output logic [NUM_GROUPS-1:0] select_b,
  output logic [NUM_GROUPS-1:0] ready,
  output logic [NUM_GROUPS-1:0] rs_ack,
  output logic [NUM_GROUPS-1:0] has_data,
  output logic [NUM_GROUPS-1:0] at_boundary,
  output logic [NUM_GROUPS-1:0] switched,
  output logic [NUM_GROUPS-1:0] overrun_request,
  output logic [NUM_GROUPS-1:0] wait_full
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

  logic [NUM_GROUPS-1:0] full_hit;
  logic [NUM_GROUPS-1:0] reference_sent;
  logic [NUM_GROUPS-1:0] switch_now;
  logic [NUM_GROUPS-1:0] taken;
  logic [NUM_GROUPS-1:0] continue_entry;
  logic credit_at_full;
  logic [5:0] credit_at_full_group;

  // Decode the entry that each source writes in this cycle
  logic [NUM_GROUPS-1:0] credit_onehot;
  logic [NUM_GROUPS-1:0] r1_onehot;
  logic [NUM_GROUPS-1:0] record_onehot;
  logic [NUM_GROUPS-1:0] config_onehot;

  assign credit_onehot = NUM_GROUPS'(credit_valid) << credit_group;
  assign r1_onehot = NUM_GROUPS'(r1_valid) << r1_group;
  assign record_onehot = NUM_GROUPS'(record_write) << record_group;
  assign config_onehot = NUM_GROUPS'(config_write) << config_group;

  // Step the count of the one group whose reference wrote a byte, in three cycles to fit the period: take the entry's
  // count and marks, step it and write it back, then judge its fill. Bytes of one reference in consecutive cycles take
  // the count that is being written back.
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);
  logic [GROUP_BITS-1:0] count_index;
  logic [NUM_GROUPS-1:0] count_ok;
  logic [NUM_GROUPS-1:0] count_absolute;
  logic [NUM_GROUPS-1:0] count_later;
  logic [NUM_GROUPS-1:0] count_hold;
  logic [NUM_GROUPS-1:0] catching_up;
  logic step_valid;
  logic [5:0] step_group;
  logic [8:0] step_position;
  logic [11:0] step_count;
  logic step_ok;
  logic step_absolute;
  logic step_later;
  logic step_hold;
  logic [1:0] step_jump;
  logic step_ahead;
  logic [NUM_GROUPS-1:0] step_onehot;
  logic [11:0] count_new;
  logic judge_valid;
  logic [5:0] judge_group;
  logic [11:0] judge_count;
  logic [NUM_GROUPS-1:0] judge_onehot;
  logic [GROUP_BITS-1:0] step_index;
  logic [11:0] judge_offset;
  logic [10:0] judge_delay;
  logic judge_catching;
  logic ready_new;
  logic overrun_new;
  logic caught_up;
  logic lagging;
  logic overfilled;
  logic nearly_full;

  // Clamp the indices to the entries, for a defined read beyond them
  assign count_index = (32'(count_group) < NUM_GROUPS) ? count_group[GROUP_BITS-1:0] : '0;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      step_valid <= 1'b0;
      judge_valid <= 1'b0;
    end else begin
      step_valid <= count_valid;
      judge_valid <= step_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (count_valid) begin
      step_group <= count_group;
      step_position <= count_position;
      step_count <= (step_valid && (step_group == count_group)) ? count_new : count[count_index];
      step_ok <= count_ok[count_index];
      step_absolute <= count_absolute[count_index];
      step_later <= count_later[count_index];
      step_hold <= count_hold[count_index];
    end
    // Take the offset with the new count, as a read of the group in R1 leaves it in that cycle
    if (step_valid) begin
      judge_group <= step_group;
      judge_count <= count_new;
      judge_offset <= r1_onehot[step_index] ? r1_offset_next : offset[step_index];
      judge_delay <= records[step_index].delay - {7'd0, records[step_index].delay_frames};
      judge_catching <= catching_up[step_index] | step_ahead | (at_boundary[step_index] & ~ready[step_index]);
    end
  end

  always_comb begin
    if (step_ok) begin
      count_new = add_one(step_count, line_vc11);
    end else if (step_absolute) begin
      count_new = {2'b00, step_later & (step_position < (line_vc11 ? 9'd192 : 9'd256)), step_position};
    end else begin
      count_new = count_resync(step_count, step_position, step_later, ~step_hold, line_vc11);
    end
  end

  // Flag a resynchronization that moves the count ahead, since the reader then lags and catches up
  assign step_jump = resync_jump(step_count, step_position, step_later, line_vc11);
  assign step_ahead = ~step_ok & ~step_absolute & ~step_hold & step_jump[0];

  assign step_onehot = NUM_GROUPS'(step_valid) << step_group;
  assign step_index = (32'(step_group) < NUM_GROUPS) ? step_group[GROUP_BITS-1:0] : '0;

  // Judge the fill. A reader overruns when its fill brings the group's earliest member within a word of the region
  // size, with the delay in payload bytes, and also when it lags by more than the read margin and a frame of the
  // reference's payload bytes. A reader that started behind at activation, or that waited at its boundary for a list
  // held open by a later member, catches up, and until its fill is back at the read margin only the first limit holds.
  assign judge_onehot = NUM_GROUPS'(judge_valid) << judge_group;
  assign ready_new = fill_reaches(judge_count, judge_offset, 11'd0, 10'd15, line_vc11);
  assign caught_up = ~fill_reaches(judge_count, judge_offset, 11'd0, 10'd16, line_vc11);
  assign lagging = fill_reaches(judge_count, judge_offset, 11'd0, line_vc11 ? 10'd41 : 10'd50, line_vc11);
  assign overfilled = fill_reaches(judge_count, judge_offset, judge_delay, line_vc11 ? 10'd376 : 10'd504, line_vc11);
  assign overrun_new = overfilled | (lagging & ~judge_catching);

  // Flag a reader that waits at its boundary with a frame of payload bytes left before the first limit, so that the
  // controller closes the epoch before the earliest member writes over the next string
  assign nearly_full = fill_reaches(judge_count, judge_offset, judge_delay, line_vc11 ? 10'd351 : 10'd470, line_vc11);

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : entry
    logic step_hit;
    logic judge_hit;
    logic credit_hit;
    logic grant_hit;
    logic take_hit;
    logic credit_left;
    logic r1_hit;
    logic record_hit;
    logic config_hit;
    logic active;
    logic switch_read;
    logic switch_ready;
    logic switch_list;
    group_record_t head_source;
    logic [8:0] pending_head;
    logic pending_last;
    logic walk_load;
    logic entry_load;
    logic entry_clk;
    group_record_t record_q;
    logic enable_q;
    logic lcas_q;
    logic [3:0] credit_q;
    logic [11:0] count_q;
    logic [11:0] offset_q;
    logic [12:0] column_q;
    logic [8:0] current_q;
    logic current_last_q;
    logic select_b_q;
    logic ready_q;
    logic rs_ack_q;
    logic has_data_q;
    logic at_boundary_q;
    logic overrun_q;
    logic wait_full_q;
    logic changed;
    logic ok_q;
    logic catching_q;
    logic absolute_q;
    logic later_q;
    logic hold_q;
    logic again_q;
    logic reference_moved;
    logic count_hit;
    logic sent_in_frame;
    logic reference_quiet;

    assign step_hit = step_onehot[g];
    assign judge_hit = judge_onehot[g];
    assign credit_hit = credit_onehot[g];
    assign grant_hit = grant[g];
    assign r1_hit = r1_onehot[g];
    assign record_hit = record_onehot[g];
    assign config_hit = config_onehot[g];
    assign active = (record_q.state == GROUP_ACTIVE);
    assign reference_moved = record_hit & reference_change;

    // Mark a reference that sent no payload byte from one frame start to the next. Its count then stands while the
    // earliest member writes on, so a reader that waits at its boundary asks for the close that its fill would give.
    assign count_hit = count_valid & (count_group == 6'(g));
    assign sent_in_frame = reference_sent[g] | count_hit;
    assign reference_quiet = frame_start & ~sent_in_frame & active & ok_q & at_boundary_q & ~ready_q;

    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        reference_sent[g] <= 1'b0;
      end else begin
        reference_sent[g] <= sent_in_frame & ~frame_start;
      end
    end

    // Switch to the pending list in the read that reaches the boundary, in the write that makes the list ready while
    // the reader waits there or in the cycle of that read, or at activation
    assign switch_read = r1_hit & r1_at_boundary & active & ready_q;
    assign switch_ready = record_hit & set_ready & active & (at_boundary_q | (r1_hit & r1_at_boundary));
    assign switch_list = ~(record_hit & restart) & (switch_read | switch_ready | (record_hit & activate));
    assign switch_now[g] = switch_list;
    assign head_source = record_hit ? record_in : record_q;
    assign pending_head = select_b_q ? head_source.head_a : head_source.head_b;
    assign pending_last = select_b_q ? head_source.head_a_last : head_source.head_b_last;
    assign full_hit[g] = credit_hit & (credit_q == 4'hF) & ~(r1_hit & r1_consecutive);

    // Take the credit of an ordinary pick at its grant and that of a consecutive pick in its R1, where it is registered
    assign take_hit = grant_hit | (r1_hit & r1_consecutive);
    assign taken[g] = take_hit;

    // Let the entry in R1 read again, with a credit left after the one its R1 read still takes, a valid count, and no
    // restart, activation or reference change. The scheduler adds that the read does not reach the boundary, which
    // rules out a switch in this cycle.
    assign credit_left = r1_consecutive ? (credit_q[3:1] != 3'd0) : (credit_q != 4'd0);
    assign continue_entry[g] = r1_hit & active & credit_left & ok_q & ~reference_moved
                             & ~(record_hit & (restart | activate)) & ~switched[g];

    // Gate the entry's clock with the OR of its writes, all from registers of the free clock. The credit count stays on
    // the free clock, because the grant that moves it comes late.
    assign walk_load = step_hit | judge_hit | r1_hit | record_hit | reference_quiet;

    // Open the gate in reset too, so the entry takes its reset value even when the reset never falls in simulation
    assign entry_load = walk_load | config_hit | ~rst_n;

    clock_gate u_entry_gate (
      .clk(clk),
      .enable(entry_load),
      .scan_en(scan_en),
      .gated_clk(entry_clk)
    );

    // Controller record
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_q <= '0;
      end else if (record_hit) begin
        record_q <= record_in;
      end
    end

    // Configuration
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        lcas_q <= 1'b0;
      end else if (config_hit) begin
        enable_q <= config_enable_in;
        lcas_q <= config_lcas_in;
      end
    end

    // Credits, saturated at 15; a credit and a take together leave the count
    always_ff @(posedge clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q <= '0;
      end else if (credit_hit && !take_hit && (credit_q != 4'hF)) begin
        credit_q <= credit_q + 4'd1;
      end else if (take_hit && !credit_hit) begin
        credit_q <= credit_q - 4'd1;
      end
    end

    // Count, walk and list switch, with the late R1 data nearest the registers
    always_ff @(posedge entry_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
        offset_q <= '0;
        column_q <= '0;
        current_q <= '0;
        current_last_q <= 1'b0;
        select_b_q <= 1'b0;
        ready_q <= 1'b0;
        changed <= 1'b0;
        ok_q <= 1'b0;
        catching_q <= 1'b0;
        absolute_q <= 1'b0;
        later_q <= 1'b0;
        hold_q <= 1'b0;
        again_q <= 1'b0;
        rs_ack_q <= 1'b0;
        has_data_q <= 1'b0;
        at_boundary_q <= 1'b0;
        overrun_q <= 1'b0;
        wait_full_q <= 1'b0;
      end else if (walk_load) begin
        if (step_hit) begin
          count_q <= count_new;
        end
        if (reference_moved) begin
          ok_q <= 1'b0;
          absolute_q <= activate | restart;
          later_q <= reference_later;
        end else if (step_hit && !step_ok) begin
          ok_q <= 1'b1;
        end

        // Hold a jump ahead until the switch after a reference change, because the current string may still hold the
        // old reference's bytes, and resynchronize again at the first byte after that switch
        if (reference_moved) begin
          hold_q <= ~activate & ~restart & ~switch_list;
          again_q <= 1'b0;
        end else if (switch_list && hold_q) begin
          hold_q <= 1'b0;
          again_q <= 1'b1;
        end else if (step_hit && !step_ok) begin
          again_q <= 1'b0;
        end

        if ((record_hit && activate) || (step_hit && step_ahead)) begin
          catching_q <= 1'b1;
        end else if (judge_hit && ok_q && caught_up) begin
          catching_q <= 1'b0;
        end else if (judge_hit && ok_q && at_boundary_q && !ready_q) begin
          catching_q <= 1'b1;
        end

        // Count read columns since the last switch, so the boundary is found in the right lap
        if (switch_list) begin
          column_q <= 13'd0;
        end else if (r1_hit) begin
          column_q <= r1_column_next;
        end

        if (r1_hit) begin
          offset_q <= r1_offset_next;
          has_data_q <= r1_has_data & ok_q & ~reference_moved;
        end else if ((record_hit && activate) || reference_moved) begin
          if (record_hit && activate) begin
            offset_q <= activate_offset;
          end
          has_data_q <= 1'b0;
        end else if (judge_hit && ok_q) begin
          has_data_q <= ready_new;
        end

        if (switch_list) begin
          at_boundary_q <= 1'b0;
        end else if (r1_hit) begin
          at_boundary_q <= r1_at_boundary;
        end

        if (switch_list) begin
          current_q <= pending_head;
          current_last_q <= pending_last;
        end else if (r1_hit) begin
          current_q <= r1_member_next;
          current_last_q <= r1_next_last;
        end

        if (record_hit && restart) begin
          select_b_q <= 1'b0;
        end else if (switch_list) begin
          select_b_q <= ~select_b_q;
        end

        // Keep a change of a close that stops the group, which sets no ready
        if ((record_hit && restart) || switch_list) begin
          ready_q <= 1'b0;
          changed <= 1'b0;
        end else if (record_hit && (set_ready || set_changed)) begin
          ready_q <= set_ready;
          changed <= set_changed;
        end

        // Hold RS-Ack at 0 while disabled, and toggle it at a switch or a stop after a change
        if (record_hit && restart && !enable_q) begin
          rs_ack_q <= 1'b0;
        end else if ((switch_list && (switch_read ? changed : set_changed)) || (record_hit && restart && changed)) begin
          rs_ack_q <= ~rs_ack_q;
        end

        if ((record_hit && restart) || switch_list) begin
          wait_full_q <= 1'b0;
        end else if ((judge_hit && ok_q && at_boundary_q && !ready_q && nearly_full) || reference_quiet) begin
          wait_full_q <= 1'b1;
        end

        // Flag an overrun once the fill reaches its limit
        if (record_hit && restart) begin
          overrun_q <= 1'b0;
        end else if (active && judge_hit && ok_q && overrun_new && !reference_moved && !(record_hit && activate)) begin
          overrun_q <= 1'b1;
        end
      end
    end

    assign records[g] = record_q;
    assign config_enable[g] = enable_q;
    assign config_lcas[g] = lcas_q;
    assign credit[g] = credit_q;
    assign count[g] = count_q;
    assign offset[g] = offset_q;
    assign column[g] = column_q;
    assign current[g] = current_q;
    assign current_last[g] = current_last_q;
    assign select_b[g] = select_b_q;
    assign ready[g] = ready_q;
    assign rs_ack[g] = rs_ack_q;
    assign has_data[g] = has_data_q;
    assign at_boundary[g] = at_boundary_q;
    assign overrun_request[g] = overrun_q;
    assign wait_full[g] = wait_full_q;
    assign count_ok[g] = ok_q & ~again_q;
    assign count_absolute[g] = absolute_q;
    assign count_later[g] = later_q;
    assign count_hold[g] = hold_q;
    assign catching_up[g] = catching_q;
  end

  assign r1_continue = |continue_entry;

  // Hold a group for the cycle after its switch, because the scheduler judges port conflicts on the old current member
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      switched <= '0;
    end else begin
      switched <= switch_now;
    end
  end

  // Flag an overflow a cycle late, from the ordinary grant then in R1, to keep it off the grant path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_at_full <= 1'b0;
      credit_at_full_group <= '0;
      credit_overflow <= 1'b0;
    end else begin
      credit_at_full <= |full_hit;
      credit_at_full_group <= credit_group;
      credit_overflow <= credit_at_full & ~(r1_valid & ~r1_consecutive & (r1_group == credit_at_full_group));
    end
  end

  // Tell whether every count moved by its credit less its take, saturating at 15
  function automatic logic credits_conserved(
    input logic [NUM_GROUPS-1:0][3:0] count_before,
    input logic [NUM_GROUPS-1:0][3:0] count_after,
    input logic credit_seen,
    input logic [5:0] credit_to,
    input logic [NUM_GROUPS-1:0] took
  );
    logic [4:0] expected;
    credits_conserved = 1'b1;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      expected = {1'b0, count_before[g]};
      if (credit_seen && (credit_to == 6'(g))) begin
        expected = expected + 5'd1;
      end
      if (took[g]) begin
        expected = expected - 5'd1;
      end
      if (expected == 5'd16) begin
        expected = 5'd15;
      end
      if ({1'b0, count_after[g]} != expected) begin
        credits_conserved = 1'b0;
      end
    end
  endfunction

  // Check credit conservation for every group
  assert property (@(posedge clk) disable iff (!rst_n)
                   credits_conserved($past(credit), credit, $past(credit_valid), $past(credit_group), $past(taken)))
    else $error("group_state: a credit count broke conservation");

endmodule
