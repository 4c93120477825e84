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

  // Credits in and grants at R0
  input  logic credit_valid,
  input  logic [5:0] credit_group,
  input  logic [NUM_GROUPS-1:0] grant,
  output logic credit_overflow,

  // Walk update at R1
  input  logic r1_valid,
  input  logic [5:0] r1_group,
  input  logic [8:0] r1_member_next,
  input  logic r1_next_last,
  input  logic [11:0] r1_offset_next,
  input  logic [12:0] r1_column_next,
  input  logic r1_has_data,
  input  logic r1_at_boundary,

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
  output logic [NUM_GROUPS-1:0][8:0] count_pos,
  output logic [NUM_GROUPS-1:0][11:0] offset,
  output logic [NUM_GROUPS-1:0][12:0] column,
  output logic [NUM_GROUPS-1:0][8:0] current,
  output logic [NUM_GROUPS-1:0] current_last,
  output logic [NUM_GROUPS-1:0] select_b,
  output logic [NUM_GROUPS-1:0] ready,
  output logic [NUM_GROUPS-1:0] rs_ack,
  output logic [NUM_GROUPS-1:0] has_data,
  output logic [NUM_GROUPS-1:0] at_boundary,
  output logic [NUM_GROUPS-1:0] overrun_request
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
  logic credit_at_full;
  logic [5:0] credit_at_full_group;
  logic [12:0] string_columns;

  assign string_columns = line_vc11 ? 13'(STRING_VC11) : 13'(STRING_VC12);

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : entry
    logic count_hit;
    logic credit_hit;
    logic grant_hit;
    logic r1_hit;
    logic record_hit;
    logic config_hit;
    logic active;
    logic switch_list;
    logic record_load;
    logic record_clk;
    logic config_load;
    logic config_clk;
    logic credit_load;
    logic credit_clk;
    logic walk_load;
    logic walk_clk;
    logic [8:0] count_next;
    logic [12:0] column_next;
    logic [12:0] column_hold;
    logic ready_next;
    logic overrun_next;
    group_record_t record_q;
    logic enable_q;
    logic lcas_q;
    logic [3:0] credit_q;
    logic [8:0] count_q;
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
    logic [3:0] credit_up;
    logic [3:0] credit_down;
    logic changed;
    logic count_ok;
    logic reference_moved;

    assign count_hit = count_valid & (count_group == 6'(g));
    assign credit_hit = credit_valid & (credit_group == 6'(g));
    assign grant_hit = grant[g];
    assign r1_hit = r1_valid & (r1_group == 6'(g));
    assign record_hit = record_write & (record_group == 6'(g));
    assign config_hit = config_write & (config_group == 6'(g));
    assign active = (record_q.state == GROUP_ACTIVE);

    // Switch to the pending list at the boundary once it is ready
    assign switch_list = active & at_boundary_q & ready_q & ~r1_hit & ~record_hit;

    // Trust the count only once the current reference has written a byte
    assign reference_moved = record_hit & reference_change;
    assign count_next = count_hit ? count_position : count_q;
    // Count read columns since the last switch, so the boundary is found in the right lap
    always_comb begin
      if (record_hit && activate) begin
        column_hold = string_columns;
      end else if (switch_list) begin
        column_hold = 13'd0;
      end else begin
        column_hold = column_q;
      end
    end
    assign column_next = r1_hit ? r1_column_next : column_hold;
    assign ready_next = fill_ready(count_next, offset_q[8:0], line_vc11);
    assign overrun_next = fill_overrun(count_next, offset_q[8:0], line_vc11);
    assign credit_up = (credit_q == 4'hF) ? 4'hF : credit_q + 4'd1;
    assign credit_down = credit_q - 4'd1;
    assign full_hit[g] = credit_hit & (credit_q == 4'hF);

    assign record_load = record_hit;
    assign config_load = config_hit;
    assign credit_load = credit_hit | grant_hit;
    assign walk_load = count_hit | r1_hit | record_hit | switch_list;

    clock_gate u_record_gate (
      .clk(clk),
      .enable(record_load),
      .scan_en(scan_en),
      .gated_clk(record_clk)
    );

    clock_gate u_config_gate (
      .clk(clk),
      .enable(config_load),
      .scan_en(scan_en),
      .gated_clk(config_clk)
    );

    clock_gate u_credit_gate (
      .clk(clk),
      .enable(credit_load),
      .scan_en(scan_en),
      .gated_clk(credit_clk)
    );

    clock_gate u_walk_gate (
      .clk(clk),
      .enable(walk_load),
      .scan_en(scan_en),
      .gated_clk(walk_clk)
    );

    // Controller record
    always_ff @(posedge record_clk or negedge rst_n) begin
      if (!rst_n) begin
        record_q <= '0;
      end else begin
        record_q <= record_in;
      end
    end

    // Configuration
    always_ff @(posedge config_clk or negedge rst_n) begin
      if (!rst_n) begin
        enable_q <= 1'b0;
        lcas_q <= 1'b0;
      end else begin
        enable_q <= config_enable_in;
        lcas_q <= config_lcas_in;
      end
    end

    // Credits, saturated at 15; a credit and a grant together leave the count
    always_ff @(posedge credit_clk or negedge rst_n) begin
      if (!rst_n) begin
        credit_q <= '0;
      end else if (credit_hit && !grant_hit) begin
        credit_q <= credit_up;
      end else if (grant_hit && !credit_hit) begin
        credit_q <= credit_down;
      end
    end

    // Count, walk and list switch, with the late R1 data nearest the registers
    always_ff @(posedge walk_clk or negedge rst_n) begin
      if (!rst_n) begin
        count_q <= '0;
        offset_q <= '0;
        column_q <= '0;
        current_q <= '0;
        current_last_q <= 1'b0;
        select_b_q <= 1'b0;
        ready_q <= 1'b0;
        changed <= 1'b0;
        count_ok <= 1'b0;
        rs_ack_q <= 1'b0;
        has_data_q <= 1'b0;
        at_boundary_q <= 1'b0;
        overrun_q <= 1'b0;
      end else begin
        count_q <= count_next;
        column_q <= column_next;
        if (reference_moved) begin
          count_ok <= 1'b0;
        end else if (count_hit) begin
          count_ok <= 1'b1;
        end

        if (r1_hit) begin
          offset_q <= r1_offset_next;
          has_data_q <= r1_has_data & count_ok & ~reference_moved;
          at_boundary_q <= r1_at_boundary;
        end else if (record_hit && activate) begin
          offset_q <= activate_offset;
          has_data_q <= 1'b0;
          at_boundary_q <= 1'b1;
        end else begin
          has_data_q <= ready_next & (count_ok | count_hit) & ~reference_moved;
          at_boundary_q <= (column_hold == string_columns);
        end

        if (r1_hit) begin
          current_q <= r1_member_next;
          current_last_q <= r1_next_last;
        end else if (switch_list) begin
          current_q <= select_b_q ? record_q.head_a : record_q.head_b;
          current_last_q <= select_b_q ? record_q.head_a_last : record_q.head_b_last;
        end

        if (record_hit && restart) begin
          select_b_q <= 1'b0;
        end else if (switch_list) begin
          select_b_q <= ~select_b_q;
        end

        if (record_hit && restart) begin
          ready_q <= 1'b0;
          changed <= 1'b0;
        end else if (record_hit && set_ready) begin
          ready_q <= 1'b1;
          changed <= set_changed;
        end else if (switch_list) begin
          ready_q <= 1'b0;
          changed <= 1'b0;
        end

        if (switch_list && changed) begin
          rs_ack_q <= ~rs_ack_q;
        end

        // Flag an overrun once the fill reaches its limit
        if (record_hit && restart) begin
          overrun_q <= 1'b0;
        end else if (active && overrun_next && (count_ok | count_hit) && !reference_moved && !(record_hit && activate)) begin
          overrun_q <= 1'b1;
        end
      end
    end

    assign records[g] = record_q;
    assign config_enable[g] = enable_q;
    assign config_lcas[g] = lcas_q;
    assign credit[g] = credit_q;
    assign count_pos[g] = count_q;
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
  end

  // Flag an overflow a cycle late, from the grant then in R1, to keep it off the grant path
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      credit_at_full <= 1'b0;
      credit_at_full_group <= '0;
      credit_overflow <= 1'b0;
    end else begin
      credit_at_full <= |full_hit;
      credit_at_full_group <= credit_group;
      credit_overflow <= credit_at_full & ~(r1_valid & (r1_group == credit_at_full_group));
    end
  end

  // Tell whether every count moved by its credit less its grant, saturating at 15
  function automatic logic credits_conserved(
    input logic [NUM_GROUPS-1:0][3:0] count_before,
    input logic [NUM_GROUPS-1:0][3:0] count_after,
    input logic credit_seen,
    input logic [5:0] credit_to,
    input logic [NUM_GROUPS-1:0] granted
  );
    logic [4:0] expected;
    credits_conserved = 1'b1;
    for (int g = 0; g < NUM_GROUPS; g++) begin
      expected = {1'b0, count_before[g]};
      if (credit_seen && (credit_to == 6'(g))) begin
        expected = expected + 5'd1;
      end
      if (granted[g]) begin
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
                   credits_conserved($past(credit), credit, $past(credit_valid), $past(credit_group), $past(grant)))
    else $error("group_state: a credit count broke conservation");

endmodule
