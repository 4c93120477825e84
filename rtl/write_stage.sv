// Write stage
module write_stage
  import vcat_pkg::*;
#(
  parameter int NUM_GROUPS = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic vc11,

  // Bytes from the port registers
  input  logic in_valid,
  input  logic [7:0] in_data,
  input  logic [8:0] in_member,
  input  logic in_fs,
  input  logic in_ovh,
  input  logic in_k4,
  output logic bad_member,
  output logic [11:0] frame_count,

  // Reference of each group
  input  logic [NUM_GROUPS-1:0] ref_valid,
  input  logic [NUM_GROUPS-1:0][8:0] ref_member,
  input  logic [NUM_GROUPS-1:0][8:0] ref_origin,
  input  logic reference_write,
  input  logic [5:0] reference_group,
  output logic count_valid,
  output logic [5:0] count_group,
  output logic [8:0] count_position,
  output logic frame_start,

  // Full words towards the bank ports
  output logic push_valid,
  output logic [2:0] push_bank,
  output logic [10:0] push_addr,
  output logic [63:0] push_data,

  // Initialization walk
  input  logic init_active,
  input  logic [8:0] init_addr,

  // Controller and mailbox reads on port A
  input  logic controller_read,
  input  logic [8:0] controller_addr,
  output logic controller_grant,
  input  logic mb_read,
  input  logic [8:0] mb_addr,
  output logic mb_read_grant,
  output write_record_t read_data,
  output write_record_t controller_data,

  // Mailbox group writes on port B
  input  logic mb_write,
  input  logic [5:0] mb_group,
  output logic mb_write_grant,

  // Write-state memories
  output logic a_read,
  output logic [8:0] a_addr,
  input  write_record_t a_rdata,
  output logic [3:0] b_write,
  output logic [8:0] b_addr,
  output write_record_t b_wdata,
  output write_record_t b_mask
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

  logic member_ok;
  logic w1_valid;
  logic w1_hazard;
  logic w1_read;
  logic [10:0] w1_base;

  logic w2_valid;
  logic [7:0] w2_data;
  logic [8:0] w2_member;
  logic w2_fs;
  logic w2_ovh;
  logic w2_k4;
  logic w2_bypass;
  logic [10:0] w2_base;
  write_record_t bypass_record;
  write_record_t w2_record;

  logic w3_valid;
  logic [7:0] w3_data;
  logic [8:0] w3_member;
  logic w3_fs;
  logic w3_ovh;
  logic w3_k4;
  logic [10:0] w3_base;
  write_record_t w3_record;
  write_record_t w3_next;

  logic [2:0] frame_now;
  write_word1_t ovh_word1;
  write_word2_t ovh_word2;
  write_word3_t ovh_word3;
  logic [2:0] lane;
  logic [8:0] wp_next;
  logic [9:0] region_size;
  logic [5:0] group;
  logic group_ok;
  logic is_reference;
  logic [9:0] distance;

  logic group_write;
  logic group_piggyback;
  logic controller_snoop;
  logic controller_port;
  logic snoop_taken;
  logic snoop_aligned;
  write_word2_t snoop_word2;
  logic [7:0] snoop_stamp;
  logic [8:0] snoop_ptr;
  logic [8:0] snoop_wp;
  logic [5:0] snoop_group;
  localparam int GROUP_BITS = $clog2(NUM_GROUPS);
  logic [GROUP_BITS-1:0] group_safe;

  assign region_size = line_vc11 ? 10'(REGION_VC11) : 10'(REGION_VC12);

  // Drop bytes of members beyond the line type
  assign member_ok = line_vc11 ? (in_member < 9'(MEMBERS_VC11)) : (in_member < 9'(MEMBERS_VC12));
  assign w1_valid = in_valid & member_ok;
  assign bad_member = in_valid & ~member_ok;

  // Skip the read when W3 writes the same member in this cycle, and take its record instead
  assign w1_hazard = w3_valid & (w3_member == in_member);
  assign w1_read = w1_valid & ~w1_hazard;

  // Region base word of the member
  assign w1_base = line_vc11 ? (11'(in_member[8:3]) * 11'd48) : {in_member[7:3], 6'd0};

  // Port A: bytes first, then the mailbox, then the controller's prefetch. The prefetch also takes the record that W3
  // writes when it is the member asked for, because a run of back-to-back bytes holds the port.
  assign mb_read_grant = mb_read & ~w1_valid & ~(w3_valid & (w3_member == mb_addr));
  assign controller_snoop = controller_read & w3_valid & (w3_member == controller_addr);
  assign controller_port = controller_read & ~w1_valid & ~mb_read & ~mb_write & ~(w3_valid & (w3_member == controller_addr));
  assign controller_grant = controller_port | controller_snoop;
  assign a_read = w1_read | controller_port | mb_read_grant;
  always_comb begin
    if (w1_valid) begin
      a_addr = in_member;
    end else if (mb_read) begin
      a_addr = mb_addr;
    end else begin
      a_addr = controller_addr;
    end
  end
  assign read_data = a_rdata;

  // Port B: the walk, then W3, then a mailbox group write that meets no read of its member
  // Let a mailbox group write through with W3's own write of the member, or else when no byte is in W1 or W3, so that a
  // burst of bytes does not hold it. The controller's prefetch waits for it.
  assign group_piggyback = mb_write & ~init_active & w3_valid & (w3_member == mb_addr);
  assign group_write = mb_write & ~init_active & ~w3_valid & ~in_valid & ~mb_read;
  assign mb_write_grant = group_write | group_piggyback;

  always_comb begin
    b_write = 4'b0000;
    b_addr = w3_member;
    b_wdata = w3_next;
    b_mask = '1;
    b_mask.word3.group = '0;
    if (init_active) begin
      b_write = 4'b1111;
      b_addr = init_addr;
      b_wdata = '0;
      b_mask = '1;
    end else if (w3_valid) begin
      b_write = 4'b1111;
      b_mask.word3.group = {6{group_piggyback}};
    end else if (group_write) begin
      b_write = 4'b1000;
      b_addr = mb_addr;
      b_wdata = '0;
      b_wdata.word3.group = mb_group;
      b_mask = '0;
      b_mask.word3.group = '1;
    end
  end

  // W1 to W2
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w2_valid <= 1'b0;
      w2_bypass <= 1'b0;
    end else begin
      w2_valid <= w1_valid;
      w2_bypass <= w1_hazard;
    end
  end

  always_ff @(posedge clk) begin
    if (w1_valid) begin
      w2_data <= in_data;
      w2_member <= in_member;
      w2_fs <= in_fs;
      w2_ovh <= in_ovh;
      w2_k4 <= in_k4;
      w2_base <= w1_base;
    end
    if (w1_hazard) begin
      bypass_record <= w3_next;
    end
  end

  // Forward the newest record of the member into W3
  always_comb begin
    if (w3_valid && (w3_member == w2_member)) begin
      w2_record = w3_next;
    end else if (w2_bypass) begin
      w2_record = bypass_record;
    end else begin
      w2_record = a_rdata;
    end
    if (mb_write_grant && (mb_addr == w2_member)) begin
      w2_record.word3.group = mb_group;
    end
  end

  // W2 to W3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      w3_valid <= 1'b0;
    end else begin
      w3_valid <= w2_valid;
    end
  end

  always_ff @(posedge clk) begin
    if (w2_valid) begin
      w3_data <= w2_data;
      w3_member <= w2_member;
      w3_fs <= w2_fs;
      w3_ovh <= w2_ovh;
      w3_k4 <= w2_k4;
      w3_base <= w2_base;
      w3_record <= w2_record;
    end
  end

  // Count frames at W3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      frame_count <= '0;
    end else if (w3_valid && w3_fs) begin
      frame_count <= frame_count + 12'd1;
    end
  end
  assign frame_now = frame_count[2:0] + {2'b00, w3_fs};
  assign frame_start = w3_valid & w3_fs;

  ovh_extract u_ovh_extract (
    .word1_in(w3_record.word1),
    .word2_in(w3_record.word2),
    .word3_in(w3_record.word3),
    .data(w3_data),
    .ovh(w3_ovh),
    .k4(w3_k4),
    .frame_count(frame_now),
    .word1_out(ovh_word1),
    .word2_out(ovh_word2),
    .word3_out(ovh_word3)
  );

  // Gather payload bytes and advance the write pointer
  assign lane = w3_record.word3.wp[2:0];
  assign wp_next = ({1'b0, w3_record.word3.wp} == region_size - 10'd1) ? 9'd0 : w3_record.word3.wp + 9'd1;

  always_comb begin
    logic [55:0] gather;
    gather = {w3_record.word1.gather_high, w3_record.word0.gather_low};

    // Place the byte through constant slices. A variable slice here reaches
    // the mutation run as a select at a negative offset, which reads as zero.
    for (int i = 0; i < 7; i++) begin
      if (!w3_ovh && (lane == 3'(i))) begin
        gather[i*8 +: 8] = w3_data;
      end
    end
    w3_next.word0.gather_low = gather[31:0];
    w3_next.word1 = ovh_word1;
    w3_next.word1.gather_high = gather[55:32];
    w3_next.word2 = ovh_word2;
    w3_next.word3 = ovh_word3;
    if (!w3_ovh) begin
      w3_next.word3.wp = wp_next;
    end
    if (group_piggyback) begin
      w3_next.word3.group = mb_group;
    end
  end

  // Keep the fields of the record that the prefetch took from W3
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      snoop_taken <= 1'b0;
    end else begin
      snoop_taken <= controller_snoop;
    end
  end

  always_ff @(posedge clk) begin
    if (controller_snoop) begin
      snoop_aligned <= w3_next.word1.aligned;
      snoop_word2 <= w3_next.word2;
      snoop_stamp <= w3_next.word3.ss_stamp;
      snoop_ptr <= w3_next.word3.ss_ptr;
      snoop_wp <= w3_next.word3.wp;
      snoop_group <= w3_next.word3.group;
    end
  end

  always_comb begin
    controller_data = a_rdata;
    if (snoop_taken) begin
      controller_data.word1.aligned = snoop_aligned;
      controller_data.word2 = snoop_word2;
      controller_data.word3.ss_stamp = snoop_stamp;
      controller_data.word3.ss_ptr = snoop_ptr;
      controller_data.word3.wp = snoop_wp;
      controller_data.word3.group = snoop_group;
    end
  end

  // Queue the word at its eighth byte
  assign push_valid = w3_valid & ~w3_ovh & (lane == 3'd7);
  assign push_bank = w3_member[2:0];
  assign push_addr = w3_base + {5'd0, w3_record.word3.wp[8:3]};
  assign push_data = {w3_data, w3_record.word1.gather_high, w3_record.word0.gather_low};

  // Bytes written by the group's reference member
  assign group = w3_record.word3.group;
  assign group_ok = (32'(group) < NUM_GROUPS);
  assign group_safe = group_ok ? group[GROUP_BITS-1:0] : '0;
  assign is_reference = group_ok && ref_valid[group_safe] && (ref_member[group_safe] == w3_member);
  assign distance = {1'b0, wp_next} - {1'b0, ref_origin[group_safe]};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      count_valid <= 1'b0;
    end else begin
      // Drop the count of a group whose reference changes in this cycle, because it still follows the old member
      count_valid <= w3_valid & ~w3_ovh & is_reference & ~(reference_write & (reference_group == group));
    end
  end

  always_ff @(posedge clk) begin
    if (w3_valid && !w3_ovh && is_reference) begin
      count_group <= group;
      count_position <= distance[9] ? 9'(distance + region_size) : distance[8:0];
    end
  end

endmodule
