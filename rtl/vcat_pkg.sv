// Deskew engine types and constants
package vcat_pkg;

  // Line types
  localparam int MEMBERS_VC12 = 252;
  localparam int MEMBERS_VC11 = 336;
  localparam int REGION_VC12 = 512;
  localparam int REGION_VC11 = 384;
  localparam int STEP_VC12 = 256;
  localparam int STEP_VC11 = 128;
  localparam int STRING_VC12 = 4352;
  localparam int STRING_VC11 = 3200;
  localparam int LEAD_VC12 = 102;
  localparam int LEAD_VC11 = 75;
  localparam int DELAY_LIMIT_VC12 = 494;
  localparam int DELAY_LIMIT_VC11 = 366;

  // Bank write queue
  localparam int WRITE_QUEUE_DEPTH = 4;

  // Write-state records fetched ahead of the controller's visits
  localparam int PREFETCH_DEPTH = 8;

  // LCAS control words
  localparam logic [3:0] CTRL_ADD = 4'b0001;
  localparam logic [3:0] CTRL_NORM = 4'b0010;
  localparam logic [3:0] CTRL_EOS = 4'b0011;
  localparam logic [3:0] CTRL_IDLE = 4'b0101;
  localparam logic [3:0] CTRL_DNU = 4'b1111;

  // Group states
  localparam logic [1:0] GROUP_IDLE = 2'd0;
  localparam logic [1:0] GROUP_ALIGNING = 2'd1;
  localparam logic [1:0] GROUP_ACTIVE = 2'd2;

  // Write state, one memory word each
  typedef struct packed {
    logic [31:0] gather_low;
  } write_word0_t;

  typedef struct packed {
    logic aligned;
    logic frame_tag;
    logic [5:0] frame_pos;
    logic [23:0] gather_high;
  } write_word1_t;

  typedef struct packed {
    logic [4:0] position;
    logic [2:0] crc;
    logic [23:0] bits;
  } write_word2_t;

  typedef struct packed {
    logic [5:0] group;
    logic [7:0] ss_stamp;
    logic [8:0] ss_ptr;
    logic [8:0] wp;
  } write_word3_t;

  typedef struct packed {
    write_word3_t word3;
    write_word2_t word2;
    write_word1_t word1;
    write_word0_t word0;
  } write_record_t;

  // Read state, one memory word each; last_a and last_b tell that next_a and next_b is the last member of its column,
  // taken that last_ptr holds a string taken since the member last aligned, and reported that report_tag names an
  // epoch of the member's group in which it has reported
  typedef struct packed {
    logic [1:0] join_tag;
    logic taken;
    logic [8:0] origin;
    logic last_b;
    logic [8:0] next_b;
    logic last_a;
    logic [8:0] next_a;
  } read_word0_t;

  typedef struct packed {
    logic previous_good;
    logic late;
    logic [7:0] error_count;
    logic [4:0] report_tag;
    logic [4:0] last_ptr;
    logic reported;
    logic status;
    logic [3:0] ctrl;
    logic [5:0] sq;
  } read_word1_t;

  typedef struct packed {
    read_word1_t word1;
    read_word0_t word0;
  } read_record_t;

  // Write-state fields that a controller visit uses, fetched ahead of the visit; sweep_start marks the first
  // provisioned member of a sweep
  typedef struct packed {
    logic [8:0] member;
    logic sweep_start;
    logic aligned;
    logic [4:0] position;
    logic [2:0] crc;
    logic [23:0] bits;
    logic [7:0] ss_stamp;
    logic [8:0] ss_ptr;
    logic [5:0] group;
  } visit_fields_t;

  // String time: frame number normalized by MFI, and halved byte index
  typedef struct packed {
    logic [11:0] frame;
    logic [4:0] half;
  } string_time_t;

  // Controller's own fields of a group entry
  typedef struct packed {
    logic [1:0] state;
    logic [1:0] generation;
    logic ref_valid;
    logic [8:0] ref_member;
    logic [8:0] ref_origin;
    logic head_a_valid;
    logic head_a_last;
    logic [8:0] head_a;
    logic head_b_valid;
    logic head_b_last;
    logic [8:0] head_b;
    logic epoch_open;
    logic [4:0] epoch_mfi;
    logic [4:0] epoch_frame;
    logic closed_valid;
    logic [4:0] closed_mfi;
    logic late_seen;
    logic fail_seen;
    logic unaligned_seen;
    logic sequence_alarm;
    logic overrun_alarm;
    logic excess_alarm;
    logic stop_pending;
    logic epoch_named;
    logic [10:0] delay;
    logic [3:0] delay_frames;
    logic ref_reported;
  } group_record_t;

  // Controller's figures of a group that only a visit or a close uses, kept in half a read-state word after the
  // epoch records: the start frame of the string that opened the last epoch, and the NT that the reader follows,
  // unknown after a close that took its reference by the members' fill
  typedef struct packed {
    logic pace_unknown;
    logic [8:0] epoch_start;
    string_time_t pace;
  } group_extra_t;

  // Controller's epoch figures of a group, kept in read-state addresses above the members
  typedef struct packed {
    logic [4:0] anchor_mfi;
    logic [8:0] anchor_position;
    logic earliest_valid;
    string_time_t earliest;
    string_time_t latest;
    logic latest_valid;
    logic [8:0] latest_member;
    string_time_t second;
    logic second_valid;
    logic [8:0] second_member;
    logic [6:0] report_count;
    logic [6:0] good_count;
    logic [5:0] max_sq;
    logic repeat_sq;
    logic eos_seen;
    logic eos_twice;
    logic [5:0] eos_sq;
    logic norm_seen;
    logic [5:0] max_norm_sq;
    logic bad_seen;
    logic change_seen;
    logic close_started;
    logic latest_lost;
  } epoch_record_t;

  // Read-state addresses of the epoch records (two a group) and of their SQ maps (one a group)
  localparam int EPOCH_BASE = 384;
  localparam int SQ_MAP_BASE = 336;

  // Member report towards the transmit side
  typedef struct packed {
    logic [5:0] group;
    logic [8:0] member;
    logic [5:0] sq;
    logic status;
    logic in_group;
    logic rs_ack;
    logic [7:0] rx_mst;
    logic [2:0] rx_mst_base;
    logic rx_rs_ack;
  } report_t;

  // Tell whether the fill (count less offset, both as lap and position) plus some bytes reaches a threshold. The laps
  // differ by three at most, so the position difference is compared with the threshold less each whole lap, which
  // keeps the adders short.
  function automatic logic fill_reaches(input logic [11:0] count_value, input logic [11:0] offset_value,
                                        input logic [10:0] extra, input logic [9:0] threshold, input logic line_vc11);
    logic [2:0] lap_diff;
    logic signed [13:0] margin;
    logic signed [13:0] region;
    lap_diff = count_value[11:9] - offset_value[11:9];
    margin = signed'({5'd0, count_value[8:0]}) - signed'({5'd0, offset_value[8:0]})
           + signed'({3'd0, extra}) - signed'({4'd0, threshold});
    region = line_vc11 ? 14'sd384 : 14'sd512;
    case (lap_diff)
      3'd0: fill_reaches = (margin >= 14'sd0);
      3'd1: fill_reaches = (margin >= -region);
      3'd2: fill_reaches = (margin >= -(region + region));
      3'd3: fill_reaches = (margin >= -(region + region + region));
      3'd5: fill_reaches = (margin >= (region + region + region));
      3'd6: fill_reaches = (margin >= (region + region));
      3'd7: fill_reaches = (margin >= region);
      default: fill_reaches = 1'b0;
    endcase
  endfunction

  // Step a pointer held as lap and region position by one byte
  function automatic logic [11:0] add_one(input logic [11:0] value, input logic line_vc11);
    logic [2:0] lap;
    logic [8:0] position;
    lap = value[11:9];
    position = value[8:0] + 9'd1;
    if ((line_vc11 && (position == 9'(REGION_VC11))) || (!line_vc11 && (value[8:0] == 9'(REGION_VC12 - 1)))) begin
      position = 9'd0;
      lap = lap + 3'd1;
    end
    add_one = {lap, position};
  endfunction

  // Tell which way the first count of a new reference member moves the count: back when the new member has written
  // less, ahead when it has written more, and neither when it continues the count. Jumps within 16 bytes go to the
  // nearer side, longer ones follow the controller's hint.
  function automatic logic [1:0] resync_jump(input logic [11:0] count_value, input logic [8:0] position, input logic later,
                                             input logic line_vc11);
    logic signed [10:0] region;
    logic signed [10:0] difference;
    logic continues;
    logic near_back;
    logic far;
    logic back;
    region = line_vc11 ? 11'sd384 : 11'sd512;
    difference = signed'({2'b00, position}) - signed'({2'b00, count_value[8:0]});
    continues = (difference == 11'sd1) || (difference == 11'sd1 - region);
    near_back = (difference >= region - 11'sd15) || ((difference >= -11'sd15) && (difference <= 11'sd0));
    far = (difference >= 11'sd18) || ((difference < 11'sd0) && (difference >= 11'sd18 - region)) || (difference == 11'sd0);
    back = !continues && (near_back || (far && later));
    resync_jump = {back, !continues && !back};
  endfunction

  // Take the first count of a new reference member. A jump back applies at once, because the new member lags, and a
  // jump ahead only when allowed; otherwise the count steps on. A position above the count's own is a wrap back, and a
  // position below it a wrap ahead.
  function automatic logic [11:0] count_resync(input logic [11:0] count_value, input logic [8:0] position, input logic later,
                                               input logic ahead_allowed, input logic line_vc11);
    logic [1:0] jump;
    logic above;
    jump = resync_jump(count_value, position, later, line_vc11);
    above = (position > count_value[8:0]);
    if (jump[1] && above) begin
      count_resync = {count_value[11:9] - 3'd1, position};
    end else if (jump[1]) begin
      count_resync = {count_value[11:9], position};
    end else if (jump[0] && ahead_allowed && above) begin
      count_resync = {count_value[11:9], position};
    end else if (jump[0] && ahead_allowed) begin
      count_resync = {count_value[11:9] + 3'd1, position};
    end else begin
      count_resync = add_one(count_value, line_vc11);
    end
  endfunction

  // Tell whether a CTRL places the member in the sequence (NORM, EOS or DNU)
  function automatic logic in_sequence(input logic [3:0] ctrl);
    in_sequence = (ctrl == CTRL_NORM) || (ctrl == CTRL_EOS) || (ctrl == CTRL_DNU);
  endfunction

  // Tell whether a CTRL carries payload (NORM or EOS)
  function automatic logic carries_payload(input logic [3:0] ctrl);
    carries_payload = (ctrl == CTRL_NORM) || (ctrl == CTRL_EOS);
  endfunction

  // Tell whether a CTRL places the member in its group (ADD, NORM, EOS or DNU)
  function automatic logic in_group_ctrl(input logic [3:0] ctrl);
    in_group_ctrl = (ctrl == CTRL_ADD) || in_sequence(ctrl);
  endfunction

  // Tell whether string time a lies after b, modulo 2^17
  function automatic logic later_than(input string_time_t a, input string_time_t b);
    logic [16:0] diff;
    diff = a - b;
    later_than = (diff != 17'd0) && !diff[16];
  endfunction

  // Convert a distance of whole frames and halved byte indexes into byte times, saturated at 2047
  function automatic logic [10:0] delay_bytes(input logic [11:0] frames, input logic signed [6:0] halves, input logic line_vc11);
    logic [13:0] frame_bytes;
    logic signed [14:0] total;
    if (line_vc11) begin
      frame_bytes = {3'd0, frames[5:0], 5'd0} - {5'd0, frames[5:0], 3'd0} + {7'd0, frames[5:0], 1'b0};
    end else begin
      frame_bytes = {3'd0, frames[5:0], 5'd0} + {7'd0, frames[5:0], 1'b0} + {8'd0, frames[5:0]};
    end
    total = signed'({1'b0, frame_bytes}) + 15'(halves) * 15'sd2;
    if (frames >= 12'd64) begin
      delay_bytes = 11'h7FF;
    end else if (total < 15'sd0) begin
      delay_bytes = 11'd0;
    end else if (total > 15'sd2047) begin
      delay_bytes = 11'h7FF;
    end else begin
      delay_bytes = total[10:0];
    end
  endfunction

endpackage
