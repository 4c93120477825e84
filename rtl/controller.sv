// Controller
module controller
  import vcat_pkg::*;
#(
  parameter int NUM_GROUPS = 32
) (
  input  logic clk,
  input  logic rst_n,

  // Configuration and walk
  output logic vc11,
  output logic core_ready,
  output logic init_active,
  output logic [8:0] init_addr,
  input  logic [11:0] frame_count,

  // Write-state reads on port A
  output logic write_state_read,
  output logic [8:0] write_state_addr,
  input  logic write_state_grant,
  output logic mb_write_state_read,
  input  logic mb_write_state_read_grant,
  output logic mb_write_state_write,
  output logic [8:0] mb_write_state_addr,
  output logic [5:0] mb_write_state_group,
  input  logic mb_write_state_write_grant,
  input  write_record_t write_state_data,
  input  write_record_t write_state_visit,

  // Read-state port B
  output logic read_state_read,
  output logic [1:0] read_state_write,
  output logic [8:0] read_state_addr,
  output read_record_t read_state_wdata,
  output read_record_t read_state_mask,
  input  read_record_t read_state_rdata,
  output logic read_state_write_next,
  output logic [8:0] read_state_write_next_addr,

  // Group state
  input  group_record_t [NUM_GROUPS-1:0] records,
  input  logic [NUM_GROUPS-1:0][11:0] count,
  input  logic [NUM_GROUPS-1:0][11:0] offset,
  input  logic [NUM_GROUPS-1:0] config_enable,
  input  logic [NUM_GROUPS-1:0] config_lcas,
  input  logic [NUM_GROUPS-1:0] select_b,
  input  logic [NUM_GROUPS-1:0] ready,
  input  logic [NUM_GROUPS-1:0] rs_ack,
  input  logic [NUM_GROUPS-1:0] overrun_request,
  input  logic [NUM_GROUPS-1:0] wait_full,
  input  logic [NUM_GROUPS-1:0] at_boundary,
  output logic group_write,
  output logic [5:0] group_index,
  output group_record_t group_record,
  output logic group_activate,
  output logic [11:0] group_offset,
  output logic group_restart,
  output logic group_ready,
  output logic group_changed,
  output logic group_reference,
  output logic group_reference_later,
  output logic config_write,
  output logic [5:0] config_group,
  output logic config_enable_in,
  output logic config_lcas_in,

  // Member reports
  output logic report_valid,
  output report_t report,
  output logic alarm_event,

  // Status events
  input  logic bad_member,
  input  logic credit_overflow,

  // Mailbox from the APB side
  input  logic mb_request,
  input  logic mb_command_write,
  input  logic [3:0] mb_space,
  input  logic [11:0] mb_index,
  input  logic [31:0] mb_wdata,
  output logic mb_acknowledge,
  output logic [31:0] mb_rdata,
  output logic mb_error
);

  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

  typedef enum logic [5:0] {
    INIT,
    VISIT_START,
    VISIT_FETCH,
    VISIT_EXTRA,
    VISIT_GROUP,
    VISIT_DECIDE,
    EPOCH_FIRST,
    EPOCH_SECOND,
    EPOCH_THIRD,
    EPOCH_DONE,
    VISIT_OPEN,
    VISIT_MEASURE,
    VISIT_LEAD,
    VISIT_JUDGE,
    INSERT_START,
    INSERT_WAIT,
    INSERT_COMPARE,
    INSERT_FIX,
    REMOVE_START,
    REMOVE_WAIT,
    REMOVE_STEP,
    VISIT_WRITE,
    STORE_FIRST,
    STORE_SECOND,
    STORE_THIRD,
    STORE_EXTRA,
    VISIT_NEXT,
    SERVICE_PICK,
    SERVICE_LOAD,
    SERVICE_DECIDE,
    CLOSE_LOAD,
    CLOSE_EXTRA,
    CLOSE_START,
    CLOSE_NODE,
    CLOSE_MEASURE,
    CLOSE_COMPARE,
    CLOSE_CHOSEN,
    CLOSE_FIGURES,
    CLOSE_DELAY,
    CLOSE_FINISH,
    SERVICE_WRITE
  } phase_t;

  typedef enum logic [2:0] {
    MB_IDLE,
    MB_DECODE,
    MB_STATE,
    MB_FINISH,
    MB_ACK
  } mb_phase_t;

  phase_t phase;
  logic [8:0] member;
  logic [8:0] member_last;
  logic [5:0] service_group;

  // Port B of the read state
  logic intent;
  logic issue;
  logic capture;
  logic issue_write;
  logic [1:0] issue_memories;
  logic [8:0] issue_addr;
  read_record_t issue_data;
  read_record_t issue_mask;
  read_record_t node;

  // Members that are provisioned
  logic [MEMBERS_VC11-1:0] member_enable;
  logic prefetch_enabled;

  // Write-state fields fetched ahead of the visits
  logic write_capture;
  logic [8:0] capture_member;
  visit_fields_t visit;
  logic [8:0] prefetch_member;
  logic [3:0] prefetch_count;
  logic [3:0] stored_count;
  logic [2:0] prefetch_head;
  logic [2:0] prefetch_tail;
  logic prefetch_skip;
  logic prefetch_grant;
  logic prefetch_wrapped;
  logic capture_start;
  logic prefetch_pop;
  logic prefetch_read;
  visit_fields_t [PREFETCH_DEPTH-1:0] prefetch_queue;

  // Visit registers
  group_record_t record;
  epoch_record_t epoch;
  group_extra_t extra;
  logic extra_dirty;
  logic [8:0] extra_address;
  logic [8:0] visit_extra_address;
  logic [63:0] sq_map;
  logic group_enable;
  logic group_lcas;
  logic group_select_b;
  logic group_pending_ready;
  logic group_rs_ack;
  logic group_overrun;
  logic group_at_boundary;
  logic group_valid;
  logic record_dirty;
  logic epoch_dirty;
  logic in_service;
  logic epoch_for_close;
  read_record_t member_record;
  read_record_t member_mask;
  logic member_dirty;
  logic report_pending;
  logic string_new;
  logic string_good;
  logic bad_report;
  logic late_report;
  logic counted_report;
  logic in_group_time;
  string_time_t string_time;
  logic [8:0] string_frame;
  string_time_t report_time;
  string_time_t earliest_next;
  logic measure_back;
  logic times_epoch;
  logic starts_close;
  logic aligning;
  logic payload_time;
  logic payload_now;
  logic takeover;
  logic bad_untimed;
  logic removing;
  logic removed_last;
  logic [8:0] removed_next;
  logic joining;
  string_time_t measure_later;
  string_time_t measure_earlier;
  logic [10:0] lead_bytes;
  logic qualifies;
  logic [8:0] origin_new;
  logic [8:0] previous;
  logic at_head;
  logic current_is_last;
  logic alarm_pending;
  logic command_restart;
  logic command_ready;
  logic command_activate;
  logic command_changed;
  logic command_reference;
  logic command_later;
  logic [10:0] close_delay;
  logic [3:0] close_frames;
  logic close_fault;
  logic close_stale;
  logic close_late;
  logic close_aged;
  logic [11:0] distance_frames;
  logic signed [6:0] distance_halves;

  // Fill measured at a close
  logic walk_list;
  logic reference_lost;
  logic measure_request;
  logic measure_capture;
  logic [8:0] least_fill;
  logic [8:0] most_fill;
  logic [8:0] fill_spread;
  logic [8:0] member_fill;
  logic [8:0] measured_pointer;
  logic [8:0] count_fill;

  // Sweep bookkeeping
  logic [NUM_GROUPS-1:0] close_request;
  logic [NUM_GROUPS-1:0] close_wanted;
  logic [NUM_GROUPS-1:0] missing;
  logic [NUM_GROUPS-1:0] missing_final;
  logic [NUM_GROUPS-1:0] imminent;
  logic [NUM_GROUPS-1:0] imminent_last;
  logic [NUM_GROUPS-1:0] open_at_start;
  logic [NUM_GROUPS-1:0] epoch_open;
  logic [NUM_GROUPS-1:0][6:0] sweep_count;
  logic [NUM_GROUPS-1:0][6:0] expected_count;
  logic [NUM_GROUPS-1:0] unaligned_sweep;
  logic [NUM_GROUPS-1:0] unaligned_last;
  logic group_unaligned;
  logic reported_open;
  logic member_counts;
  logic member_missing;
  logic [4:0] report_age;
  logic report_missed;
  logic tag_stale;
  logic tag_dated;
  logic counted_now;
  logic [GROUP_BITS-1:0] close_first;
  logic close_any;
  logic [GROUP_BITS-1:0] group_safe;
  logic [GROUP_BITS-1:0] mb_group_safe;

  // Core status
  logic status_bad_member;
  logic status_credit_overflow;

  // Mailbox
  mb_phase_t mb_phase;
  logic mb_read_state_request;
  logic mb_read_state_grant;
  logic mb_read_capture;
  read_record_t mb_read_record;
  logic mb_write_capture;
  logic mb_member_aligned;
  logic [5:0] mb_member_group;
  logic [8:0] mb_member;
  logic [5:0] mb_group;
  logic mb_group_ok;
  logic mb_member_ok;
  logic mb_dropped;
  logic mb_decode_error;
  logic [31:0] mb_decode_rdata;
  logic command_write;
  logic [3:0] command_space;
  logic [11:0] command_index;
  logic [6:0] command_data;
  logic clear_pending;
  logic [8:0] clear_member;
  logic clear_grant;

  // Fields of the member's string and its group
  logic [4:0] mfi;
  logic [5:0] sq;
  logic [3:0] ctrl;
  logic [8:0] ss_ptr;
  logic [7:0] ss_stamp;
  logic joined;
  logic running;
  logic in_group_now;
  logic late_string;
  logic [4:0] late_distance;
  logic [4:0] string_index;
  logic [8:0] step_offset;
  logic [9:0] anchor_sum;
  logic [8:0] anchor_next;
  logic [9:0] origin_sum;
  logic [11:0] time_base;
  logic [2:0] time_back;
  logic [11:0] start_frame;
  string_time_t epoch_time;
  string_time_t open_time;
  logic [4:0] open_mfi;
  logic pending_head_valid;
  logic [8:0] pending_head;
  logic pending_head_last;
  logic [14:0] new_key;
  logic [14:0] node_key;
  logic node_last;
  logic [8:0] node_next;
  logic [1:0] generation_next;
  logic [10:0] delay_limit;
  logic sequence_fault;
  logic [4:0] epoch_age;
  logic [11:0] reference_age;
  logic [11:0] earliest_age;
  logic becomes_latest;
  logic becomes_second;
  logic latest_candidate;
  logic [8:0] start_distance;
  logic string_later;
  logic string_earlier;
  logic epoch_dropped;
  logic bad_outside;
  logic missed_report;
  logic [4:0] close_base;
  logic [4:0] close_lead;
  logic [4:0] close_age;
  logic losing_listed;
  logic [8:0] epoch_address;
  logic [8:0] sq_map_address;
  logic excess;
  logic in_time;

  assign member = visit.member;
  assign member_last = vc11 ? 9'(MEMBERS_VC11 - 1) : 9'(MEMBERS_VC12 - 1);
  assign delay_limit = vc11 ? 11'(DELAY_LIMIT_VC11) : 11'(DELAY_LIMIT_VC12);
  assign group_safe = (32'(group_index) < NUM_GROUPS) ? group_index[GROUP_BITS-1:0] : '0;
  assign epoch_address = 9'(EPOCH_BASE) + {2'd0, group_index, 1'b0};
  assign extra_address = 9'(EPOCH_BASE + 2 * NUM_GROUPS) + {4'd0, group_safe[GROUP_BITS-1:1]};
  assign visit_extra_address = 9'(EPOCH_BASE + 2 * NUM_GROUPS)
                             + ((32'(visit.group) < NUM_GROUPS) ? {4'd0, visit.group[5:1]} : 9'd0);
  assign sq_map_address = 9'(SQ_MAP_BASE) + {3'd0, group_index};

  for (genvar g = 0; g < NUM_GROUPS; g++) begin : open_flags
    assign epoch_open[g] = records[g].epoch_open;
  end

  // Fields of the member's assembled string
  assign mfi = visit.bits[23:19];
  assign sq = visit.bits[18:13];
  assign ctrl = visit.bits[12:9];
  assign ss_ptr = visit.ss_ptr;
  assign ss_stamp = visit.ss_stamp;
  assign joined = (member_record.word0.join_tag == record.generation) && (record.generation != 2'd0);
  assign running = group_valid & group_enable & (record.state != GROUP_IDLE);

  // A member counts in its group's timing by its CTRL, the last good one for a bad string
  assign in_group_now = !group_lcas || in_group_ctrl(string_good ? ctrl : member_record.word1.ctrl);

  // In an active group a joined member in its group times the epoch, and a joining one is measured against the times
  // and times the epoch only when it lies within the limit. In a group that is not yet active the members that carry
  // payload time it, and the others only while none of those has, so that a group whose members all start in ADD forms.
  assign aligning = (record.state != GROUP_ACTIVE);
  assign payload_now = !group_lcas || carries_payload(string_good ? ctrl : member_record.word1.ctrl);
  assign times_epoch = in_group_time & ~bad_untimed
                     & (aligning ? (payload_time | ~(record.epoch_open & epoch.close_started)) : joined);
  assign starts_close = times_epoch & (~aligning | payload_time);

  // Let the first member that carries payload take over times that only other members set in a group not yet active
  assign takeover = aligning & payload_time & times_epoch & record.epoch_open & epoch.earliest_valid & ~epoch.close_started;

  // Fields of a member that leaves the pending list
  assign removed_next = group_select_b ? member_record.word0.next_a : member_record.word0.next_b;
  assign removed_last = group_select_b ? member_record.word0.last_a : member_record.word0.last_b;

  // Place the string start frame 122 to 129 frames before the visit
  assign time_base = frame_count - 12'd122;
  assign time_back = time_base[2:0] - ss_stamp[7:5];
  assign start_frame = time_base - {9'd0, time_back};
  // Give a bad string the open epoch, the one after the last closed epoch, or before the first close its own MFI
  assign open_mfi = (string_good || !(record.epoch_open || record.closed_valid)) ? mfi
                  : (record.epoch_open ? record.epoch_mfi : record.closed_mfi + 5'd1);
  assign epoch_time = {start_frame - {open_mfi, 7'd0}, ss_stamp[4:0]};
  assign open_time = string_good ? string_time : epoch_time;

  // Move the anchor to this string's MFI at each epoch, modulo the region; epochs come at least every 32 strings
  assign string_index = open_mfi - epoch.anchor_mfi;
  always_comb begin
    if (vc11) begin
      step_offset = (string_index % 5'd3 == 5'd0) ? 9'd0 : ((string_index % 5'd3 == 5'd1) ? 9'd128 : 9'd256);
    end else begin
      step_offset = string_index[0] ? 9'd256 : 9'd0;
    end
  end
  assign anchor_sum = {1'b0, epoch.anchor_position} + {1'b0, step_offset};
  always_comb begin
    if (vc11 && (anchor_sum >= 10'(REGION_VC11))) begin
      anchor_next = 9'(anchor_sum - 10'(REGION_VC11));
    end else begin
      anchor_next = anchor_sum[8:0];
    end
  end

  // Origin of a joining member: its string-start pointer less the offset of this string
  assign origin_sum = {1'b0, ss_ptr} - {1'b0, epoch.anchor_position};

  // Pending list of the visited group; last_a and last_b name the next member as the last
  assign pending_head_valid = group_select_b ? record.head_a_valid : record.head_b_valid;
  assign pending_head = group_select_b ? record.head_a : record.head_b;
  assign pending_head_last = group_select_b ? record.head_a_last : record.head_b_last;
  assign node_last = group_select_b ? node.word0.last_a : node.word0.last_b;
  assign node_next = group_select_b ? node.word0.next_a : node.word0.next_b;
  assign new_key = {member_record.word1.sq, member};
  assign node_key = {node.word1.sq, issue_addr};
  assign generation_next = (record.generation == 2'd3) ? 2'd1 : record.generation + 2'd1;

  // A string at or before the MFI of the closed epoch comes from a member far past the delay limit
  assign late_distance = record.closed_mfi - mfi;
  assign late_string = record.closed_valid && !(record.epoch_open && (mfi == record.epoch_mfi)) && (late_distance < 5'd16);

  // The latest member within the limit is the next reference, the lower number on a tie. The second latest stands in
  // when the latest loses its alignment before the close.
  assign latest_candidate = in_time & in_group_time & joined & (lead_bytes <= delay_limit);
  assign becomes_latest = !epoch.latest_valid || later_than(report_time, epoch.latest)
                        || ((report_time == epoch.latest) && (member < epoch.latest_member));
  assign becomes_second = (member != epoch.latest_member)
                        && (!epoch.second_valid || later_than(report_time, epoch.second)
                            || ((report_time == epoch.second) && (member < epoch.second_member)));

  // Order the two times of a measurement
  assign measure_later = measure_back ? earliest_next : report_time;
  assign measure_earlier = measure_back ? report_time : earliest_next;

  // Flag excess delay and a string after its epoch closed
  assign excess = in_group_time & (lead_bytes > delay_limit);
  assign in_time = ~late_report;

  // Close figures of the group
  assign sequence_fault = (epoch.good_count != 7'd0)
                        && (epoch.repeat_sq || epoch.eos_twice
                            || (epoch.eos_seen && epoch.norm_seen && (epoch.max_norm_sq > epoch.eos_sq))
                            || (!epoch.bad_seen && !record.unaligned_seen && ({1'b0, epoch.max_sq} + 7'd1 != epoch.good_count)));
  assign epoch_age = frame_count[4:0] - record.epoch_frame;

  // Measure the age of the reference's and the earliest member's strings. The earliest member writes over the first
  // byte of the next string 15 frames after its string ends, and the reader must start before that.
  assign reference_age = frame_count - (epoch.latest.frame + {record.epoch_mfi, 7'd0});
  assign earliest_age = frame_count - (epoch.earliest.frame + {record.epoch_mfi, 7'd0});

  // Place a write pointer or a count against the group's read offset, modulo the region. The fill is moved up by 8 so
  // that a member up to 8 bytes behind the reader still comes out least.
  function automatic logic [8:0] fill_of(input logic [8:0] position, input logic [8:0] origin, input logic [8:0] read_position,
                                         input logic line_vc11);
    logic signed [11:0] region;
    logic signed [11:0] sum;
    region = line_vc11 ? 12'sd384 : 12'sd512;
    sum = signed'({3'd0, position}) - signed'({3'd0, origin}) - signed'({3'd0, read_position}) + 12'sd8;
    if (sum < 12'sd0) begin
      sum = sum + region;
    end
    if (sum < 12'sd0) begin
      sum = sum + region;
    end
    if (sum >= region) begin
      sum = sum - region;
    end
    fill_of = sum[8:0];
  endfunction

  // Count the whole frames in a number of payload bytes below the region size, 34 (VC-12) or 25 (VC-11) a frame,
  // by a product that is exact in that range
  function automatic logic [3:0] payload_frames(input logic [8:0] bytes, input logic line_vc11);
    logic [16:0] product;
    if (line_vc11) begin
      product = {8'd0, bytes} * 17'd41;
      payload_frames = product[13:10];
    end else begin
      product = {8'd0, bytes} * 17'd241;
      payload_frames = product[16:13];
    end
  endfunction

  // Measure the fill of a member at a close, and that of the group's count
  assign member_fill = fill_of(measured_pointer, node.word0.origin, offset[group_safe][8:0], vc11);
  assign count_fill = fill_of(count[group_safe][8:0], 9'd0, offset[group_safe][8:0], vc11);
  assign fill_spread = most_fill - least_fill;

  // Count the members that owe a report: aligned, within the limit and not IDLE (a member with no good string counts).
  // A member that has reported in the open epoch stays counted until it closes, also after a loss of alignment.
  assign reported_open = member_record.word1.reported & record.epoch_open & (member_record.word1.report_tag == record.epoch_mfi);
  assign counted_now = ~member_record.word1.late & (!group_lcas || (member_record.word1.ctrl != CTRL_IDLE)) & ~missed_report;
  assign member_counts = group_valid & group_enable & (visit.aligned | reported_open) & counted_now;
  assign member_missing = member_counts & record.epoch_open & ~reported_open;

  // Tell that a member of the visited group was out of alignment in this sweep or the last one
  assign group_unaligned = unaligned_sweep[group_safe] | unaligned_last[group_safe];

  // Find a member that owed a report to the closed epoch and has none in it or a later one. A member that has taken
  // no string since it aligned is judged only once its tag was dated in an open epoch (bit 0 of last_ptr, which holds
  // no pointer then), because its tag may come from before its loss of alignment and its first string may still come.
  assign tag_dated = member_record.word0.taken | member_record.word1.last_ptr[0];
  assign report_age = record.closed_mfi - member_record.word1.report_tag;
  assign report_missed = running & record.closed_valid & visit.aligned & ~member_record.word1.late & tag_dated
                       & (!group_lcas || (member_record.word1.ctrl != CTRL_IDLE)) & (report_age != 5'd0) & ~report_age[4];

  // Date the last report of a member that owes one to the open epoch just before that epoch, unless it reported to
  // the closed epoch. A tag from before the member aligned, or from before a long disable, could otherwise read as a
  // report to the closed epoch or a later one at every close, and a member silent before its first string would owe
  // a report forever.
  assign tag_stale = running & visit.aligned & record.epoch_open & record.epoch_named & ~reported_open & ~report_missed
                   & ~(tag_dated & record.closed_valid & (report_age == 5'd0))
                   & (~tag_dated | (member_record.word1.report_tag != record.epoch_mfi - 5'd1));

  // A member of a group with LCAS that missed its report owes none until a string of it comes again, so that a member
  // whose bytes stop holds no later epoch open to its timer
  assign missed_report = report_missed & group_lcas;

  // Place a string against the start of the group's last epoch: within 64 frames it is that epoch's string, and
  // strings lie 128 frames apart. A bad string has no MFI to tell this.
  assign start_distance = string_frame - extra.epoch_start;
  assign string_later = ~start_distance[8] & (start_distance[7] | start_distance[6]);
  assign string_earlier = start_distance[8] & ~(start_distance[7] & start_distance[6]);

  // Drop an open epoch that has no list yet for a string of a later one: a first epoch that no good string has
  // named, or any epoch before the first close
  assign epoch_dropped = record.epoch_open & string_later & (~record.epoch_named | ~(record.closed_valid | pending_head_valid));

  // Count a bad string of an earlier string, or of the last closed epoch's after its close, in no epoch
  assign bad_outside = ~string_good & (record.epoch_open ? string_earlier : (record.closed_valid & ~string_later));

  // Time the close from 122 frames after the string start of the member that starts it. A string can complete and
  // be taken in frame 123 of its start frame, so a base at its end, 124 frames, would read as 31 frames old.
  assign close_base = string_frame[4:0] + 5'd26;
  assign close_lead = close_base - record.epoch_frame;

  // Run the timer of an active group to 142 frames after that string start. A group that is not yet active closes at
  // 139, because its first close is refused as stale later than that, when the earliest member has begun to write
  // over the first byte that the new reader would take. It waits on while a member that owes its report was found
  // within four K4 bytes of its string's end in this sweep or the last one, since that member may still report in
  // time.
  assign close_age = ((record.state == GROUP_ACTIVE) || imminent[group_safe] || imminent_last[group_safe]) ? 5'd20 : 5'd17;

  always_comb begin
    missing_final = missing;
    missing_final[group_safe] = missing[group_safe] | member_missing;
  end

  // Close an open epoch also when the group's reader waits at its boundary near the first overrun limit and the
  // reference has reported, since a member that has not reported by then could not be held
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : close_flags
    assign close_wanted[g] = close_request[g]
                           | (wait_full[g] & records[g].epoch_open & records[g].epoch_named & records[g].ref_reported);
  end

  // Pick the first group that asks for a close
  always_comb begin
    close_any = 1'b0;
    close_first = '0;
    for (int g = NUM_GROUPS - 1; g >= 0; g--) begin
      if (close_wanted[g]) begin
        close_any = 1'b1;
        close_first = GROUP_BITS'(g);
      end
    end
  end

  // Report the member as its record is written
  assign report_valid = (phase == VISIT_WRITE) & ~issue & ~intent & report_pending;
  assign report.group = group_index;
  assign report.member = member;
  assign report.sq = member_record.word1.sq;
  assign report.status = member_record.word1.status;
  assign report.in_group = !group_lcas || in_group_ctrl(member_record.word1.ctrl);
  assign report.rs_ack = group_rs_ack;
  assign report.rx_mst = (string_new && string_good) ? visit.bits[8:1] : 8'd0;
  assign report.rx_mst_base = (string_new && string_good) ? mfi[2:0] : 3'd0;
  assign report.rx_rs_ack = string_new & string_good & visit.bits[0];

  // Announce the controller's writes a cycle ahead for the scheduler; no group reads during the walk
  assign read_state_write_next = intent;
  assign read_state_write_next_addr = issue_addr;

  // Port B: the walk, then the controller, then a mailbox read
  assign mb_read_state_grant = mb_read_state_request & ~issue & ~init_active;

  always_comb begin
    read_state_read = 1'b0;
    read_state_write = 2'b00;
    read_state_addr = issue_addr;
    read_state_wdata = issue_data;
    read_state_mask = issue_mask;
    if (init_active) begin
      read_state_write = 2'b11;
      read_state_addr = init_addr;
      read_state_wdata = '0;
      read_state_mask = '1;
    end else if (issue) begin
      read_state_read = ~issue_write;
      read_state_write = issue_write ? issue_memories : 2'b00;
    end else if (mb_read_state_grant) begin
      read_state_read = 1'b1;
      read_state_addr = mb_member;
    end
  end

  // Fetch the write state of provisioned members ahead of the visits. Other member numbers pass one a cycle and take
  // no entry, so that a burst of bytes, which holds port A, stops few visits.
  // The read of a member's write pointer at a close goes first.
  assign prefetch_enabled = (prefetch_member < 9'(MEMBERS_VC11)) && member_enable[prefetch_member];
  assign prefetch_read = core_ready & (prefetch_count < 4'(PREFETCH_DEPTH)) & prefetch_enabled;
  assign write_state_read = measure_request | prefetch_read;
  assign write_state_addr = measure_request ? issue_addr : prefetch_member;
  assign prefetch_grant = prefetch_read & ~measure_request & write_state_grant;
  assign prefetch_skip = core_ready & ~prefetch_enabled;
  assign prefetch_pop = (phase == VISIT_START) & (stored_count != 4'd0) & ~intent & ~issue & ~clear_pending;
  assign clear_grant = (phase == VISIT_START) & clear_pending & ~intent & ~issue;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      prefetch_member <= '0;
      prefetch_count <= '0;
      stored_count <= '0;
      prefetch_head <= '0;
      prefetch_tail <= '0;
      prefetch_wrapped <= 1'b0;
      write_capture <= 1'b0;
      capture_member <= '0;
      capture_start <= 1'b0;
    end else begin
      write_capture <= prefetch_grant;
      capture_member <= prefetch_member;
      capture_start <= prefetch_wrapped;
      if (prefetch_grant || prefetch_skip) begin
        prefetch_member <= (prefetch_member >= member_last) ? 9'd0 : prefetch_member + 9'd1;
      end

      // Mark the first record fetched after the pointer wraps
      if (prefetch_grant) begin
        prefetch_wrapped <= (prefetch_member >= member_last);
      end else if (prefetch_skip && (prefetch_member >= member_last)) begin
        prefetch_wrapped <= 1'b1;
      end

      if (write_capture) begin
        prefetch_tail <= prefetch_tail + 3'd1;
      end
      if (prefetch_pop) begin
        prefetch_head <= prefetch_head + 3'd1;
      end
      prefetch_count <= prefetch_count + {3'd0, prefetch_grant} - {3'd0, prefetch_pop};
      stored_count <= stored_count + {3'd0, write_capture} - {3'd0, prefetch_pop};
    end
  end

  always_ff @(posedge clk) begin
    if (write_capture) begin
      prefetch_queue[prefetch_tail] <= {capture_member, capture_start, write_state_visit.word1.aligned, write_state_visit.word2.position,
                                        write_state_visit.word2.crc, write_state_visit.word2.bits, write_state_visit.word3.ss_stamp,
                                        write_state_visit.word3.ss_ptr, write_state_visit.word3.group};
    end
  end

  // Capture read data one cycle after each access
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      capture <= 1'b0;
      mb_read_capture <= 1'b0;
      mb_write_capture <= 1'b0;
      measure_capture <= 1'b0;
    end else begin
      capture <= issue & ~issue_write;
      mb_read_capture <= mb_read_state_grant;
      mb_write_capture <= mb_write_state_read & mb_write_state_read_grant;
      measure_capture <= measure_request & write_state_grant;
    end
  end

  always_ff @(posedge clk) begin
    if (capture) begin
      node <= read_state_rdata;
    end
    if (mb_read_capture) begin
      mb_read_record <= read_state_rdata;
    end
    if (mb_write_capture) begin
      mb_member_aligned <= write_state_data.word1.aligned;
      mb_member_group <= write_state_data.word3.group;
    end
  end

  // Visits and group service
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      phase <= INIT;
      init_active <= 1'b1;
      init_addr <= '0;
      core_ready <= 1'b0;
      service_group <= '0;
      group_index <= '0;
      intent <= 1'b0;
      issue <= 1'b0;
      issue_write <= 1'b0;
      issue_memories <= 2'b00;
      issue_addr <= '0;
      issue_data <= '0;
      issue_mask <= '0;
      visit <= '0;
      record <= '0;
      epoch <= '0;
      extra <= '0;
      extra_dirty <= 1'b0;
      sq_map <= '0;
      group_enable <= 1'b0;
      group_lcas <= 1'b0;
      group_select_b <= 1'b0;
      group_pending_ready <= 1'b0;
      group_rs_ack <= 1'b0;
      group_overrun <= 1'b0;
      group_at_boundary <= 1'b0;
      group_valid <= 1'b0;
      record_dirty <= 1'b0;
      epoch_dirty <= 1'b0;
      in_service <= 1'b0;
      epoch_for_close <= 1'b0;
      member_record <= '0;
      member_mask <= '0;
      member_dirty <= 1'b0;
      report_pending <= 1'b0;
      string_new <= 1'b0;
      string_good <= 1'b0;
      bad_report <= 1'b0;
      late_report <= 1'b0;
      counted_report <= 1'b0;
      in_group_time <= 1'b0;
      payload_time <= 1'b0;
      bad_untimed <= 1'b0;
      removing <= 1'b0;
      losing_listed <= 1'b0;
      string_time <= '0;
      string_frame <= '0;
      report_time <= '0;
      earliest_next <= '0;
      measure_back <= 1'b0;
      joining <= 1'b0;
      lead_bytes <= '0;
      qualifies <= 1'b0;
      origin_new <= '0;
      previous <= '0;
      at_head <= 1'b0;
      current_is_last <= 1'b0;
      alarm_pending <= 1'b0;
      command_restart <= 1'b0;
      command_ready <= 1'b0;
      command_activate <= 1'b0;
      command_changed <= 1'b0;
      command_reference <= 1'b0;
      command_later <= 1'b0;
      close_delay <= '0;
      close_frames <= '0;
      close_fault <= 1'b0;
      close_stale <= 1'b0;
      close_late <= 1'b0;
      close_aged <= 1'b0;
      distance_frames <= '0;
      distance_halves <= '0;
      walk_list <= 1'b0;
      reference_lost <= 1'b0;
      measure_request <= 1'b0;
      least_fill <= '0;
      most_fill <= '0;
      measured_pointer <= '0;
      close_request <= '0;
      missing <= '0;
      imminent <= '0;
      imminent_last <= '0;
      open_at_start <= '0;
      sweep_count <= '0;
      expected_count <= '0;
      unaligned_sweep <= '0;
      unaligned_last <= '0;
      group_write <= 1'b0;
      group_record <= '0;
      group_activate <= 1'b0;
      group_offset <= '0;
      group_restart <= 1'b0;
      group_ready <= 1'b0;
      group_changed <= 1'b0;
      group_reference <= 1'b0;
      group_reference_later <= 1'b0;
      alarm_event <= 1'b0;
    end else begin
      // Issue each write one cycle after announcing it
      issue <= intent;
      intent <= 1'b0;
      group_write <= 1'b0;
      group_activate <= 1'b0;
      group_restart <= 1'b0;
      group_ready <= 1'b0;
      group_changed <= 1'b0;
      group_reference <= 1'b0;
      alarm_event <= 1'b0;
      if (write_state_grant) begin
        measure_request <= 1'b0;
      end

      case (phase)
        // Clear every record of the state memories
        INIT: begin
          init_addr <= init_addr + 9'd1;
          if (init_addr == 9'd511) begin
            init_active <= 1'b0;
            core_ready <= 1'b1;
            phase <= VISIT_START;
          end
        end

        // Take the next prefetched record, or service a group while none is fetched
        VISIT_START: begin
          if (clear_grant) begin
            // Clear the marks of a member written by MEMBER_CONFIG, whose loss of alignment no visit saw while it was not
            // provisioned, ahead of its next visit
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= 2'b11;
            issue_addr <= clear_member;
            issue_data <= '0;
            issue_mask <= '0;
            issue_mask.word0.taken <= 1'b1;
            issue_mask.word1.last_ptr <= '1;
            issue_mask.word1.reported <= 1'b1;
            issue_mask.word1.previous_good <= 1'b1;
          end else if (prefetch_pop) begin
            visit <= prefetch_queue[prefetch_head];
            if (prefetch_queue[prefetch_head].sweep_start) begin
              close_request <= close_request | (open_at_start & epoch_open & ~missing);
              open_at_start <= epoch_open;
              missing <= '0;
              imminent <= '0;
              imminent_last <= imminent;
              expected_count <= sweep_count;
              sweep_count <= '0;
              unaligned_last <= unaligned_sweep;
              unaligned_sweep <= '0;
            end
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= prefetch_queue[prefetch_head].member;
            in_service <= 1'b0;
            phase <= VISIT_FETCH;
          end else if (!intent && !issue) begin
            phase <= SERVICE_PICK;
          end
        end

        // Take the read state as it arrives
        VISIT_FETCH: begin
          if (capture) begin
            member_record <= read_state_rdata;
            group_index <= visit.group;
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= visit_extra_address;
            phase <= VISIT_EXTRA;
          end
        end

        // Take the group's half of its extra word
        VISIT_EXTRA: begin
          if (capture) begin
            extra <= group_extra_t'(group_index[0] ? read_state_rdata[63:32] : read_state_rdata[31:0]);
            extra_dirty <= 1'b0;
            phase <= VISIT_GROUP;
          end
        end

        // Load the group entry and judge the string
        VISIT_GROUP: begin
          record <= records[group_safe];
          group_enable <= config_enable[group_safe];
          group_lcas <= config_lcas[group_safe];
          group_select_b <= select_b[group_safe];
          group_pending_ready <= ready[group_safe];
          group_rs_ack <= rs_ack[group_safe];
          group_valid <= (32'(group_index) < NUM_GROUPS);
          string_new <= visit.aligned && (visit.position == 5'd31)
                        && (!member_record.word0.taken || (ss_ptr[8:4] != member_record.word1.last_ptr));
          string_good <= (visit.crc == 3'd0);
          string_time <= {start_frame - {mfi, 7'd0}, ss_stamp[4:0]};
          string_frame <= start_frame[8:0];
          member_mask <= '0;
          member_dirty <= 1'b0;
          record_dirty <= 1'b0;
          epoch_dirty <= 1'b0;
          report_pending <= 1'b0;
          bad_report <= 1'b0;
          bad_untimed <= 1'b0;
          late_report <= 1'b0;
          removing <= 1'b0;
          phase <= VISIT_DECIDE;
        end

        VISIT_DECIDE: begin
          // Clear a join tag of an earlier alignment, or of a member that lost its own, whose path may have changed
          if ((!joined || !visit.aligned) && (member_record.word0.join_tag != 2'd0)) begin
            member_record.word0.join_tag <= 2'd0;
            member_mask.word0.join_tag <= '1;
            member_dirty <= 1'b1;
          end

          // Drop a report mark whose epoch is no longer open in a running group
          if (member_record.word1.reported && !(running && reported_open)) begin
            member_record.word1.reported <= 1'b0;
            member_mask.word1.reported <= 1'b1;
            member_dirty <= 1'b1;
          end

          // Note a member without a string, which excuses a gap in the SQs
          if (running && record.epoch_open && !visit.aligned) begin
            record.unaligned_seen <= 1'b1;
            record_dirty <= 1'b1;
          end

          // Hold the excess-delay alarm through the next close while a member in its group stays past the limit
          if (running && visit.aligned && member_record.word1.late && !record.late_seen
              && (!group_lcas || in_group_ctrl(member_record.word1.ctrl))) begin
            record.late_seen <= 1'b1;
            record_dirty <= 1'b1;
          end

          // A group without LCAS stops when any of its members fails in the open epoch
          if (running && record.epoch_open && !group_lcas && !string_new
              && (!visit.aligned || (member_record.word1.status && reported_open))) begin
            record.fail_seen <= 1'b1;
            record_dirty <= 1'b1;
          end

          phase <= VISIT_WRITE;
          if (!group_valid) begin
            phase <= VISIT_WRITE;
          end else if (string_new && !running) begin
            // Take the string of a member whose group does not run
            member_record.word1.last_ptr <= ss_ptr[8:4];
            member_record.word0.taken <= 1'b1;
            member_mask.word0.taken <= 1'b1;
            member_record.word1.previous_good <= string_good;
            if (string_good) begin
              member_record.word1.sq <= sq;
              member_record.word1.ctrl <= ctrl;
              member_record.word1.status <= 1'b0;
              alarm_pending <= member_record.word1.status;
            end else begin
              member_record.word1.error_count <= (member_record.word1.error_count == 8'hFF) ? 8'hFF : member_record.word1.error_count + 8'd1;
              member_record.word1.status <= 1'b1;
              alarm_pending <= ~member_record.word1.status;
            end
            member_mask.word1 <= '1;
            member_dirty <= 1'b1;
            report_pending <= 1'b1;
          end else if (string_new && string_good && late_string) begin
            // Measure a late member against its closed epoch
            report_time <= string_time;
            in_group_time <= in_group_now;
            payload_time <= payload_now;
            late_report <= 1'b1;
            epoch_for_close <= 1'b0;
            phase <= EPOCH_FIRST;
          end else if (string_new && group_pending_ready && string_good) begin
            // Wait until the pending list has been switched in
            phase <= VISIT_WRITE;
          end else if (string_new && string_good && record.epoch_open && (mfi != record.epoch_mfi)
                       && (record.closed_valid || pending_head_valid)) begin
            // Close the open epoch first and take this string later
            close_request[group_safe] <= 1'b1;
          end else if (string_new && !string_good && record.epoch_open && string_later && !epoch_dropped) begin
            // Close the open epoch first for a bad string of a later one, and take this string later
            close_request[group_safe] <= 1'b1;
          end else if (string_new && !group_pending_ready && !bad_outside) begin
            // Load the group's epoch figures, then take the string. A good string of another MFI opens its own epoch in
            // place of a first epoch that has no list yet, and so does a string that starts a string later. A first
            // epoch that a bad string opened keeps its reports when a good string of its own string names it.
            if ((string_good && (mfi != record.epoch_mfi) && (!record.epoch_open || record.epoch_named)) || epoch_dropped) begin
              record.epoch_open <= 1'b0;
            end
            report_time <= open_time;
            in_group_time <= in_group_now;
            payload_time <= payload_now;
            bad_report <= ~string_good;

            // Give no time to a bad string before the first close whose epoch no good string has named, because its MFI
            // bits may be wrong
            bad_untimed <= ~string_good & ~record.closed_valid & (~record.epoch_open | ~record.epoch_named | epoch_dropped);
            epoch_for_close <= 1'b0;
            phase <= EPOCH_FIRST;
          end else if (string_new) begin
            // Count a bad string that has no epoch to report to, or whose epoch has closed
            member_record.word1.previous_good <= 1'b0;
            member_record.word1.error_count <= (member_record.word1.error_count == 8'hFF) ? 8'hFF : member_record.word1.error_count + 8'd1;
            member_record.word1.status <= 1'b1;
            member_record.word1.last_ptr <= ss_ptr[8:4];
            member_record.word0.taken <= 1'b1;
            member_mask.word0.taken <= 1'b1;
            member_mask.word1 <= '1;
            member_dirty <= 1'b1;
            report_pending <= 1'b1;
            alarm_pending <= ~member_record.word1.status;
          end else begin
            // Forget the last string and the dated tag of a member that lost its alignment
            if (!visit.aligned && tag_dated) begin
              member_record.word0.taken <= 1'b0;
              member_mask.word0.taken <= 1'b1;
              member_record.word1.last_ptr <= 5'd0;
              member_mask.word1.last_ptr <= '1;
              member_dirty <= 1'b1;
            end
            // Fail a member that lost its alignment
            if (!visit.aligned && (!member_record.word1.status || member_record.word1.previous_good)) begin
              member_record.word1.status <= 1'b1;
              member_record.word1.previous_good <= 1'b0;
              member_mask.word1.status <= 1'b1;
              member_mask.word1.previous_good <= 1'b1;
              member_dirty <= 1'b1;
              report_pending <= ~member_record.word1.status;
              alarm_pending <= ~member_record.word1.status;
            end

            // Take a member that lost its alignment after its report to the open epoch off the epoch's latest times,
            // and out of the pending list when it is in it
            if (!visit.aligned && member_record.word0.taken && running && reported_open) begin
              removing <= 1'b1;
              losing_listed <= ~member_record.word1.status & (!group_lcas || carries_payload(member_record.word1.ctrl));
              epoch_for_close <= 1'b0;
              phase <= EPOCH_FIRST;
            end
          end

          // Fail a member that missed its report to the closed epoch
          if (!string_new && report_missed && !member_record.word1.status) begin
            member_record.word1.status <= 1'b1;
            member_mask.word1.status <= 1'b1;
            member_dirty <= 1'b1;
            report_pending <= 1'b1;
            alarm_pending <= 1'b1;
          end

          // Keep a silent member's last report one epoch before the closed one, so that it stays missed when the MFI
          // wraps
          if (!string_new && missed_report && (report_age != 5'd1)) begin
            member_record.word1.report_tag <= record.closed_mfi - 5'd1;
            member_mask.word1.report_tag <= '1;
            member_dirty <= 1'b1;
          end

          if (!string_new && tag_stale) begin
            member_record.word1.report_tag <= record.epoch_mfi - 5'd1;
            member_mask.word1.report_tag <= '1;
            if (!member_record.word0.taken) begin
              member_record.word1.last_ptr <= 5'd1;
              member_mask.word1.last_ptr <= '1;
            end
            member_dirty <= 1'b1;
          end

          // Stop at once a group marked to stop whose reference missed its report, because the reader follows the
          // reference's count and never reaches the boundary
          if (!string_new && report_missed && record.stop_pending && record.ref_valid && (member == record.ref_member)) begin
            record.ref_valid <= 1'b0;
            record_dirty <= 1'b1;
          end
        end

        // Read the epoch record and the SQ map in three accesses
        EPOCH_FIRST: begin
          if (!issue && !intent && !capture) begin
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= epoch_address;
            phase <= EPOCH_SECOND;
          end
        end

        EPOCH_SECOND: begin
          if (capture) begin
            epoch[63:0] <= read_state_rdata;
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= epoch_address + 9'd1;
            phase <= EPOCH_THIRD;
          end
        end

        EPOCH_THIRD: begin
          if (capture) begin
            epoch[$bits(epoch_record_t)-1:64] <= read_state_rdata[$bits(epoch_record_t)-65:0];
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= sq_map_address;
            phase <= EPOCH_DONE;
          end
        end

        EPOCH_DONE: begin
          if (capture) begin
            sq_map <= read_state_rdata;
            phase <= epoch_for_close ? CLOSE_LOAD : (removing ? REMOVE_START : VISIT_OPEN);

            // Keep open past its 16 frames an epoch that no member starting the close has reported to
            if (epoch_for_close && close_aged && !epoch.close_started) begin
              record.epoch_frame <= frame_count[4:0];
              phase <= SERVICE_WRITE;
            end
          end
        end

        // Open the epoch at its first good report, and take the string's time
        VISIT_OPEN: begin
          measure_back <= 1'b0;
          joining <= in_group_time & ~times_epoch & ~bad_untimed;
          if (late_report) begin
            earliest_next <= epoch.earliest_valid ? epoch.earliest : report_time;
          end else begin
            if (!record.epoch_open) begin
              record.epoch_open <= 1'b1;
              record.epoch_mfi <= open_mfi;
              record.epoch_named <= string_good | record.closed_valid;
              extra.epoch_start <= string_frame;
              extra_dirty <= 1'b1;
              record.ref_reported <= 1'b0;
              close_request[group_safe] <= 1'b0;
              open_at_start[group_safe] <= 1'b0;
              record.epoch_frame <= starts_close ? close_base : frame_count[4:0];
              record.fail_seen <= group_unaligned & ~group_lcas;
              record.unaligned_seen <= group_unaligned;
              epoch.latest_valid <= 1'b0;
              epoch.second_valid <= 1'b0;
              epoch.report_count <= '0;
              epoch.good_count <= '0;
              epoch.max_sq <= '0;
              epoch.repeat_sq <= 1'b0;
              epoch.eos_seen <= 1'b0;
              epoch.eos_twice <= 1'b0;
              epoch.norm_seen <= 1'b0;
              epoch.max_norm_sq <= '0;
              epoch.bad_seen <= 1'b0;
              epoch.change_seen <= 1'b0;
              epoch.latest_lost <= 1'b0;
              sq_map <= '0;
              if (group_select_b) begin
                record.head_a_valid <= 1'b0;
              end else begin
                record.head_b_valid <= 1'b0;
              end
              epoch.anchor_mfi <= open_mfi;
              if (record.state == GROUP_ALIGNING) begin
                // A new alignment takes new origins, so every earlier join is dropped
                epoch.anchor_position <= '0;
                record.generation <= generation_next;
              end else begin
                epoch.anchor_position <= anchor_next;
              end
            end else if (string_good && !record.epoch_named) begin
              // Name the first epoch that a bad string opened
              record.epoch_mfi <= mfi;
              record.epoch_named <= 1'b1;
              epoch.anchor_mfi <= mfi;
            end

            // Drop the times and joins of members that do not carry payload when the first one that does reports
            if (takeover) begin
              epoch.latest_valid <= 1'b0;
              epoch.second_valid <= 1'b0;
              record.generation <= generation_next;
            end

            // Only members that time the epoch set the earliest time. A joining member ahead of the earliest time is
            // measured back from the latest, this epoch's or the last close's.
            if (times_epoch && (!record.epoch_open || !epoch.earliest_valid || takeover || later_than(epoch.earliest, report_time))) begin
              epoch.earliest <= report_time;
              epoch.earliest_valid <= 1'b1;
              earliest_next <= report_time;

              // Move the close timer to an earlier member that starts the close
              if (starts_close && record.epoch_open && epoch.close_started && !takeover && close_lead[4]) begin
                record.epoch_frame <= close_base;
              end
            end else if (in_group_time && !times_epoch && later_than(epoch.earliest, report_time)) begin
              earliest_next <= epoch.latest;
              measure_back <= 1'b1;
            end else if ((record.epoch_open && epoch.earliest_valid) || (in_group_time && !times_epoch)) begin
              earliest_next <= epoch.earliest;
            end else begin
              earliest_next <= report_time;
            end
            if (!record.epoch_open) begin
              epoch.earliest_valid <= times_epoch;
              epoch.close_started <= starts_close;
            end

            // Start the close timer at the first report of a member that may start it, from its string end
            if (starts_close && record.epoch_open && !epoch.close_started) begin
              record.epoch_frame <= close_base;
              epoch.close_started <= 1'b1;
            end
            epoch_dirty <= 1'b1;
          end
          record_dirty <= 1'b1;
          phase <= VISIT_MEASURE;
        end

        // Measure the member against the earliest member of the epoch, or back from the latest
        VISIT_MEASURE: begin
          distance_frames <= measure_later.frame - measure_earlier.frame;
          distance_halves <= signed'({2'b00, measure_later.half}) - signed'({2'b00, measure_earlier.half});
          origin_new <= origin_sum[9] ? 9'(origin_sum + (vc11 ? 10'(REGION_VC11) : 10'(REGION_VC12))) : origin_sum[8:0];
          phase <= VISIT_LEAD;
        end

        // Take a member ahead of the earliest as within the limit
        VISIT_LEAD: begin
          lead_bytes <= (distance_frames[11] || bad_untimed) ? 11'd0 : delay_bytes(distance_frames, distance_halves, vc11);
          phase <= VISIT_JUDGE;
        end

        // Judge the member, update its record and the epoch's sequence figures
        VISIT_JUDGE: begin
          counted_report <= in_time & counted_now & (lead_bytes <= delay_limit)
                            & (!group_lcas || ((string_good ? ctrl : member_record.word1.ctrl) != CTRL_IDLE));
          member_record.word1.late <= (lead_bytes > delay_limit);
          member_record.word1.previous_good <= string_good;
          member_record.word1.last_ptr <= ss_ptr[8:4];
          member_record.word0.taken <= 1'b1;
          member_mask.word0.taken <= 1'b1;
          member_record.word1.reported <= in_time;
          member_record.word1.report_tag <= string_good ? mfi : record.epoch_mfi;
          member_record.word1.status <= bad_report || (late_report && in_group_time) || (lead_bytes > delay_limit);
          member_mask.word1 <= '1;
          member_dirty <= 1'b1;
          report_pending <= 1'b1;
          alarm_pending <= alarm_pending
                         | (member_record.word1.status != (bad_report || (late_report && in_group_time) || (lead_bytes > delay_limit)))
                         | (excess & ~record.excess_alarm);

          if (string_good) begin
            member_record.word1.sq <= sq;
            member_record.word1.ctrl <= ctrl;
          end else begin
            member_record.word1.error_count <= (member_record.word1.error_count == 8'hFF) ? 8'hFF : member_record.word1.error_count + 8'd1;
          end

          // Join with an origin at the member's first good string of this alignment
          if (!joined && string_good && in_time && (lead_bytes <= delay_limit)) begin
            member_record.word0.origin <= origin_new;
            member_record.word0.join_tag <= record.generation;
            member_mask.word0.origin <= '1;
            member_mask.word0.join_tag <= '1;
          end

          // Raise the excess-delay alarm
          if (excess) begin
            record.late_seen <= 1'b1;
            record.excess_alarm <= 1'b1;
          end
          if (!group_lcas && (bad_report || late_report || (lead_bytes > delay_limit))) begin
            record.fail_seen <= 1'b1;
          end

          if (in_time) begin
            // Note a change of SQ or of sequence membership between two good strings, for RS-Ack
            if (string_good && member_record.word1.previous_good
                && ((sq != member_record.word1.sq) || (in_sequence(ctrl) != in_sequence(member_record.word1.ctrl)))) begin
              epoch.change_seen <= 1'b1;
            end

            // Gather the figures of the sequence alarm over good strings in the sequence
            if (!string_good) begin
              epoch.bad_seen <= 1'b1;
            end else if (!group_lcas || in_sequence(ctrl)) begin
              epoch.good_count <= epoch.good_count + 7'd1;
              if (sq_map[sq]) begin
                epoch.repeat_sq <= 1'b1;
              end
              sq_map[sq] <= 1'b1;
              if ((epoch.good_count == 7'd0) || (sq > epoch.max_sq)) begin
                epoch.max_sq <= sq;
              end
              if (ctrl == CTRL_EOS) begin
                epoch.eos_seen <= 1'b1;
                epoch.eos_twice <= epoch.eos_seen;
                epoch.eos_sq <= sq;
              end
              if (ctrl == CTRL_NORM) begin
                epoch.norm_seen <= 1'b1;
                if (!epoch.norm_seen || (sq > epoch.max_norm_sq)) begin
                  epoch.max_norm_sq <= sq;
                end
              end
            end
          end

          qualifies <= string_good && !late_report && (lead_bytes <= delay_limit)
                       && (!group_lcas || (ctrl == CTRL_NORM) || (ctrl == CTRL_EOS));
          phase <= INSERT_START;
        end

        // Insert a qualifying member into the pending list at its SQ place
        INSERT_START: begin
          // Close the epoch as soon as every member counted in the last sweep has reported
          if (counted_report) begin
            epoch.report_count <= epoch.report_count + 7'd1;
            if ((expected_count[group_safe] != 7'd0) && (epoch.report_count + 7'd1 >= expected_count[group_safe])) begin
              close_request[group_safe] <= 1'b1;
            end
          end

          // Note the reference's own report
          if (in_time && record.ref_valid && (member == record.ref_member)) begin
            record.ref_reported <= 1'b1;
          end

          // Track the latest member in its group and within the limit as the next reference, and the second latest.
          // A latest member that was lost leaves no second.
          if (latest_candidate && becomes_latest) begin
            epoch.latest <= report_time;
            epoch.latest_member <= member;
            epoch.latest_valid <= 1'b1;
            epoch.latest_lost <= 1'b0;
            epoch.second <= epoch.latest;
            epoch.second_member <= epoch.latest_member;
            epoch.second_valid <= epoch.latest_valid & ~epoch.latest_lost & (epoch.latest_member != member);
          end else if (latest_candidate && becomes_second) begin
            epoch.second <= report_time;
            epoch.second_member <= member;
            epoch.second_valid <= 1'b1;
          end

          // Let a joining member within the limit set the earliest time, and start the close timer as the first
          if (in_time && joining && (lead_bytes <= delay_limit) && (measure_back || !epoch.earliest_valid)) begin
            epoch.earliest <= report_time;
            epoch.earliest_valid <= 1'b1;
          end
          if (in_time && joining && !aligning && (lead_bytes <= delay_limit) && !epoch.close_started) begin
            record.epoch_frame <= close_base;
            epoch.close_started <= 1'b1;
          end

          if (!qualifies) begin
            phase <= VISIT_WRITE;
          end else if (!pending_head_valid) begin
            if (group_select_b) begin
              record.head_a <= member;
              record.head_a_valid <= 1'b1;
              record.head_a_last <= 1'b1;
            end else begin
              record.head_b <= member;
              record.head_b_valid <= 1'b1;
              record.head_b_last <= 1'b1;
            end
            phase <= VISIT_WRITE;
          end else begin
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= pending_head;
            at_head <= 1'b1;
            current_is_last <= pending_head_last;
            phase <= INSERT_WAIT;
          end
        end

        INSERT_WAIT: begin
          if (!issue && !capture) begin
            phase <= INSERT_COMPARE;
          end
        end

        INSERT_COMPARE: begin
          if (new_key < node_key) begin
            // Place the member ahead of the node, which follows it as it followed its predecessor
            if (group_select_b) begin
              member_record.word0.next_a <= issue_addr;
              member_record.word0.last_a <= current_is_last;
              member_mask.word0.next_a <= '1;
              member_mask.word0.last_a <= 1'b1;
            end else begin
              member_record.word0.next_b <= issue_addr;
              member_record.word0.last_b <= current_is_last;
              member_mask.word0.next_b <= '1;
              member_mask.word0.last_b <= 1'b1;
            end
            if (at_head) begin
              if (group_select_b) begin
                record.head_a <= member;
                record.head_a_last <= 1'b0;
              end else begin
                record.head_b <= member;
                record.head_b_last <= 1'b0;
              end
            end else begin
              intent <= 1'b1;
              issue_write <= 1'b1;
              issue_memories <= 2'b01;
              issue_addr <= previous;
              issue_data <= '0;
              issue_mask <= '0;
              if (group_select_b) begin
                issue_data.word0.next_a <= member;
                issue_mask.word0.next_a <= '1;
                issue_mask.word0.last_a <= 1'b1;
              end else begin
                issue_data.word0.next_b <= member;
                issue_mask.word0.next_b <= '1;
                issue_mask.word0.last_b <= 1'b1;
              end
            end
            phase <= VISIT_WRITE;
          end else if (current_is_last) begin
            // Append the member after the last node, which its predecessor no longer names as last
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= 2'b01;
            issue_data <= '0;
            issue_mask <= '0;
            if (group_select_b) begin
              issue_data.word0.next_a <= member;
              issue_data.word0.last_a <= 1'b1;
              issue_mask.word0.next_a <= '1;
              issue_mask.word0.last_a <= 1'b1;
            end else begin
              issue_data.word0.next_b <= member;
              issue_data.word0.last_b <= 1'b1;
              issue_mask.word0.next_b <= '1;
              issue_mask.word0.last_b <= 1'b1;
            end
            if (at_head) begin
              if (group_select_b) begin
                record.head_a_last <= 1'b0;
              end else begin
                record.head_b_last <= 1'b0;
              end
              phase <= VISIT_WRITE;
            end else begin
              phase <= INSERT_FIX;
            end
          end else begin
            // Step to the next node
            previous <= issue_addr;
            at_head <= 1'b0;
            current_is_last <= node_last;
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= node_next;
            phase <= INSERT_WAIT;
          end
        end

        // Clear the old last mark in the predecessor of the old last node
        INSERT_FIX: begin
          if (!issue && !intent) begin
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= 2'b01;
            issue_addr <= previous;
            issue_data <= '0;
            issue_mask <= '0;
            if (group_select_b) begin
              issue_mask.word0.last_a <= 1'b1;
            end else begin
              issue_mask.word0.last_b <= 1'b1;
            end
            phase <= VISIT_WRITE;
          end
        end

        // Take a member that lost its alignment off the latest times and out of the pending list. The second latest
        // takes the place of a latest member. Without a second, the lost member's time stays as a bound, and unless a
        // later member reports, the close takes the listed member with the least fill as the reference.
        REMOVE_START: begin
          if (epoch.latest_valid && !epoch.latest_lost && (epoch.latest_member == member)) begin
            if (epoch.second_valid) begin
              epoch.latest <= epoch.second;
              epoch.latest_member <= epoch.second_member;
            end else begin
              epoch.latest_lost <= 1'b1;
            end
            epoch.second_valid <= 1'b0;
            epoch_dirty <= 1'b1;
          end else if (epoch.second_valid && (epoch.second_member == member)) begin
            epoch.second_valid <= 1'b0;
            epoch_dirty <= 1'b1;
          end
          record_dirty <= 1'b1;
          if (!losing_listed || !pending_head_valid) begin
            phase <= VISIT_WRITE;
          end else if (pending_head == member) begin
            if (group_select_b) begin
              record.head_a <= removed_next;
              record.head_a_last <= removed_last;
              record.head_a_valid <= ~record.head_a_last;
            end else begin
              record.head_b <= removed_next;
              record.head_b_last <= removed_last;
              record.head_b_valid <= ~record.head_b_last;
            end
            phase <= VISIT_WRITE;
          end else begin
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= pending_head;
            at_head <= 1'b1;
            phase <= REMOVE_WAIT;
          end
        end

        REMOVE_WAIT: begin
          if (!issue && !capture) begin
            phase <= REMOVE_STEP;
          end
        end

        // Find the member's predecessor and link it past the member
        REMOVE_STEP: begin
          if ((node_next == member) && !node_last) begin
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= 2'b01;
            issue_data <= '0;
            issue_mask <= '0;
            if (group_select_b) begin
              issue_data.word0.next_a <= removed_next;
              issue_data.word0.last_a <= removed_last;
              issue_mask.word0.next_a <= '1;
              issue_mask.word0.last_a <= 1'b1;
            end else begin
              issue_data.word0.next_b <= removed_next;
              issue_data.word0.last_b <= removed_last;
              issue_mask.word0.next_b <= '1;
              issue_mask.word0.last_b <= 1'b1;
            end
            phase <= VISIT_WRITE;
          end else if ((node_next == member) && at_head) begin
            // The head ends the list now
            if (group_select_b) begin
              record.head_a_last <= 1'b1;
            end else begin
              record.head_b_last <= 1'b1;
            end
            phase <= VISIT_WRITE;
          end else if (node_next == member) begin
            // The predecessor ends the list now, which its own predecessor marks
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= 2'b01;
            issue_addr <= previous;
            issue_data <= '0;
            issue_mask <= '0;
            if (group_select_b) begin
              issue_data.word0.last_a <= 1'b1;
              issue_mask.word0.last_a <= 1'b1;
            end else begin
              issue_data.word0.last_b <= 1'b1;
              issue_mask.word0.last_b <= 1'b1;
            end
            phase <= VISIT_WRITE;
          end else if (node_last) begin
            phase <= VISIT_WRITE;
          end else begin
            previous <= issue_addr;
            at_head <= 1'b0;
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= node_next;
            phase <= REMOVE_WAIT;
          end
        end

        // Write the member's record and the group entry, and report
        VISIT_WRITE: begin
          if (!issue && !intent) begin
            if (member_dirty) begin
              intent <= 1'b1;
              issue_write <= 1'b1;
              issue_memories <= 2'b11;
              issue_addr <= member;
              issue_data <= member_record;
              issue_mask <= member_mask;
            end
            group_write <= group_valid & record_dirty;
            group_record <= record;
            alarm_event <= alarm_pending;
            alarm_pending <= 1'b0;
            phase <= epoch_dirty ? STORE_FIRST : (extra_dirty ? STORE_EXTRA : VISIT_NEXT);
          end
        end

        // Store the epoch record and the SQ map in three accesses
        STORE_FIRST: begin
          if (!issue && !intent) begin
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= 2'b11;
            issue_addr <= epoch_address;
            issue_data <= read_record_t'(epoch[63:0]);
            issue_mask <= '1;
            phase <= STORE_SECOND;
          end
        end

        STORE_SECOND: begin
          if (!issue && !intent) begin
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= 2'b11;
            issue_addr <= epoch_address + 9'd1;
            issue_data <= read_record_t'(64'(epoch[$bits(epoch_record_t)-1:64]));
            issue_mask <= '1;
            phase <= STORE_THIRD;
          end
        end

        STORE_THIRD: begin
          if (!issue && !intent) begin
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= 2'b11;
            issue_addr <= sq_map_address;
            issue_data <= read_record_t'(sq_map);
            issue_mask <= '1;
            phase <= extra_dirty ? STORE_EXTRA : (in_service ? VISIT_START : VISIT_NEXT);
          end
        end

        // Store the group's half of its extra word
        STORE_EXTRA: begin
          if (!issue && !intent) begin
            intent <= 1'b1;
            issue_write <= 1'b1;
            issue_memories <= group_index[0] ? 2'b10 : 2'b01;
            issue_addr <= extra_address;
            issue_data <= read_record_t'({32'(extra), 32'(extra)});
            issue_mask <= '1;
            extra_dirty <= 1'b0;
            phase <= in_service ? VISIT_START : VISIT_NEXT;
          end
        end

        // Book the member for the sweep and pick the group to service
        VISIT_NEXT: begin
          missing <= missing_final;
          if (member_missing && (visit.position >= 5'd28)) begin
            imminent[group_safe] <= 1'b1;
          end
          if (member_counts) begin
            sweep_count[group_safe] <= sweep_count[group_safe] + 7'd1;
          end
          if (running && !visit.aligned) begin
            unaligned_sweep[group_safe] <= 1'b1;
          end
          if (close_any) begin
            group_index <= 6'(close_first);
          end else begin
            group_index <= service_group;
            service_group <= (32'(service_group) >= NUM_GROUPS - 1) ? 6'd0 : service_group + 6'd1;
          end
          phase <= SERVICE_LOAD;
        end

        // Pick a group to service while no visit is ready
        SERVICE_PICK: begin
          if (close_any) begin
            group_index <= 6'(close_first);
          end else begin
            group_index <= service_group;
            service_group <= (32'(service_group) >= NUM_GROUPS - 1) ? 6'd0 : service_group + 6'd1;
          end
          phase <= SERVICE_LOAD;
        end

        // Service one group after each visit
        SERVICE_LOAD: begin
          record <= records[group_safe];
          group_enable <= config_enable[group_safe];
          group_lcas <= config_lcas[group_safe];
          group_select_b <= select_b[group_safe];
          group_pending_ready <= ready[group_safe];
          group_overrun <= overrun_request[group_safe];
          group_at_boundary <= at_boundary[group_safe];
          epoch_dirty <= 1'b0;
          in_service <= 1'b1;
          phase <= SERVICE_DECIDE;
        end

        SERVICE_DECIDE: begin
          if ((!group_enable && (record.state != GROUP_IDLE))
              || ((record.state == GROUP_ACTIVE)
                  && (group_overrun || (record.stop_pending && (group_at_boundary || !record.ref_valid))))) begin
            // Stop the group and clear its lists
            record.state <= group_enable ? GROUP_ALIGNING : GROUP_IDLE;
            record.stop_pending <= 1'b0;
            record.generation <= generation_next;
            record.ref_valid <= 1'b0;
            record.head_a_valid <= 1'b0;
            record.head_b_valid <= 1'b0;
            record.epoch_open <= 1'b0;
            record.closed_valid <= group_enable & record.closed_valid;
            record.overrun_alarm <= group_overrun & ~(record.stop_pending & group_at_boundary);
            command_restart <= 1'b1;
            command_reference <= 1'b1;
            close_request[group_safe] <= 1'b0;
            alarm_pending <= 1'b1;
            phase <= SERVICE_WRITE;
          end else if (group_enable && (record.state == GROUP_IDLE)) begin
            // Start aligning an enabled group
            record <= '0;
            record.state <= GROUP_ALIGNING;
            record.generation <= generation_next;
            close_request[group_safe] <= 1'b0;
            phase <= SERVICE_WRITE;
          end else if (record.epoch_open && record.epoch_named && (close_wanted[group_safe] || (epoch_age >= close_age))) begin
            // A group without LCAS whose epoch ran out has a member that did not report
            if (!close_request[group_safe] && !group_lcas) begin
              record.fail_seen <= 1'b1;
            end
            close_request[group_safe] <= 1'b0;
            close_aged <= !close_wanted[group_safe];
            epoch_for_close <= 1'b1;
            phase <= EPOCH_FIRST;
          end else begin
            close_request[group_safe] <= 1'b0;
            phase <= VISIT_START;
          end
        end

        // Read the group's extra word for the close
        CLOSE_LOAD: begin
          if (!issue && !intent && !capture) begin
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= extra_address;
            phase <= CLOSE_EXTRA;
          end
        end

        CLOSE_EXTRA: begin
          if (capture) begin
            extra <= group_extra_t'(group_index[0] ? read_state_rdata[63:32] : read_state_rdata[31:0]);
            phase <= CLOSE_START;
          end
        end

        // Close the epoch, or stop the group when no list can follow
        CLOSE_START: begin
          record.epoch_open <= 1'b0;
          record.closed_valid <= 1'b1;
          record.closed_mfi <= record.epoch_mfi;
          if (!pending_head_valid || !epoch.latest_valid || (epoch.latest_lost && (record.state != GROUP_ACTIVE))
              || (!group_lcas && (record.fail_seen || (epoch.report_count < expected_count[group_safe])))) begin
            // Stop the group at the boundary, after the reader has finished this string with its list
            if (record.state == GROUP_ACTIVE) begin
              record.stop_pending <= 1'b1;
              command_changed <= epoch.change_seen;
            end
            phase <= SERVICE_WRITE;
          end else if (epoch.latest_lost) begin
            // Walk the list for the member with the least fill, since no listed member's time is known to be latest
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= pending_head;
            current_is_last <= pending_head_last;
            walk_list <= 1'b1;
            reference_lost <= record.ref_valid & (record.ref_member == epoch.latest_member);
            least_fill <= '1;
            most_fill <= '0;
            epoch.latest_member <= pending_head;
            phase <= CLOSE_NODE;
          end else if ((record.state == GROUP_ACTIVE) && extra.pace_unknown
                       && (!record.ref_valid || (record.ref_member != epoch.latest_member))) begin
            // Measure the new reference alone, because the pace that the reader follows has no time
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= epoch.latest_member;
            current_is_last <= 1'b1;
            walk_list <= 1'b0;
            reference_lost <= 1'b0;
            phase <= CLOSE_NODE;
          end else begin
            // Read the new reference's origin from its record
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= epoch.latest_member;
            phase <= CLOSE_FIGURES;
          end
        end

        // Read the write pointer of the member whose record has arrived
        CLOSE_NODE: begin
          if (!issue && !capture) begin
            measure_request <= 1'b1;
            phase <= CLOSE_MEASURE;
          end
        end

        // Take the write pointer as it arrives
        CLOSE_MEASURE: begin
          if (measure_capture) begin
            measured_pointer <= write_state_visit.word3.wp;
            phase <= CLOSE_COMPARE;
          end
        end

        // Compare a cycle after the pointer arrives, since the memory's data comes late in its cycle
        CLOSE_COMPARE: begin
          if (!walk_list || (member_fill < least_fill)) begin
            least_fill <= member_fill;
            epoch.latest_member <= issue_addr;
          end
          if (member_fill > most_fill) begin
            most_fill <= member_fill;
          end
          if (current_is_last) begin
            phase <= CLOSE_CHOSEN;
          end else begin
            issue <= 1'b1;
            issue_write <= 1'b0;
            issue_addr <= node_next;
            current_is_last <= node_last;
            phase <= CLOSE_NODE;
          end
        end

        // Hint from the fill of the new reference whether its count lies behind the group's count. Jumps within 17
        // bytes go to the nearer side, so the split falls midway. When the lost latest member was the reference, every
        // listed member is earlier than its count, so a fill well below the count's has passed the region and moves the
        // count ahead, where the group state finds the overrun. After a walk the delay is the spread of the listed
        // members' fill, whose times are not kept.
        CLOSE_CHOSEN: begin
          command_later <= ({1'b0, least_fill} < ({1'b0, count_fill} + 10'd9))
                           & ~(reference_lost & ({1'b0, least_fill} + 10'd9 <= {1'b0, count_fill}));
          if (walk_list) begin
            close_frames <= payload_frames(fill_spread, vc11);
            close_delay <= {2'd0, fill_spread};
          end
          issue <= 1'b1;
          issue_write <= 1'b0;
          issue_addr <= epoch.latest_member;
          phase <= CLOSE_FIGURES;
        end

        // Register the close figures ahead of their use, and add the whole frames of a measured delay
        CLOSE_FIGURES: begin
          if (epoch.latest_lost) begin
            close_delay <= close_delay + {7'd0, close_frames};
          end
          distance_frames <= epoch.latest.frame - epoch.earliest.frame;
          distance_halves <= signed'({2'b00, epoch.latest.half}) - signed'({2'b00, epoch.earliest.half});
          close_fault <= sequence_fault;
          close_stale <= (earliest_age > 12'd139);
          close_late <= (reference_age >= (vc11 ? 12'd138 : 12'd135));
          phase <= CLOSE_DELAY;
        end

        // Keep the whole frames of the delay too, which the group state takes off for its payload bytes
        CLOSE_DELAY: begin
          if (!epoch.latest_lost) begin
            close_delay <= epoch.earliest_valid ? delay_bytes(distance_frames, distance_halves, vc11) : 11'd0;
            close_frames <= !epoch.earliest_valid ? 4'd0 : ((distance_frames > 12'd15) ? 4'd15 : distance_frames[3:0]);
          end
          phase <= CLOSE_FINISH;
        end

        CLOSE_FINISH: begin
          if ((record.state == GROUP_ALIGNING) && close_stale) begin
            // Align again from the next string, because the reader would start behind the written data
            record.head_a_valid <= 1'b0;
            record.head_b_valid <= 1'b0;
          end else begin
            record.late_seen <= 1'b0;
            record.stop_pending <= 1'b0;
            record.ref_valid <= 1'b1;
            record.ref_member <= epoch.latest_member;
            record.ref_origin <= node.word0.origin;
            command_reference <= (record.state == GROUP_ALIGNING) || !record.ref_valid || (record.ref_member != epoch.latest_member);

            // Tell the entry whether the new reference is later than the pace the reader follows, or at activation
            // whether the reference's count has passed the region size. The count follows the new reference either
            // way, so the pace moves to it. A close that measured the hint keeps it, and one that took the reference
            // by its fill leaves the pace unknown.
            if (record.state == GROUP_ALIGNING) begin
              command_later <= close_late;
            end else if (!epoch.latest_lost && !extra.pace_unknown) begin
              command_later <= later_than(epoch.latest, extra.pace);
            end
            extra.pace <= epoch.latest;
            extra.pace_unknown <= epoch.latest_lost;
            extra_dirty <= 1'b1;
            record.delay <= close_delay;
            record.delay_frames <= close_frames;
            record.sequence_alarm <= close_fault;
            record.excess_alarm <= (close_delay > delay_limit) | record.late_seen;
            if ((close_fault != record.sequence_alarm) || (((close_delay > delay_limit) | record.late_seen) != record.excess_alarm)) begin
              alarm_pending <= 1'b1;
            end
            if (record.state == GROUP_ALIGNING) begin
              record.state <= GROUP_ACTIVE;
              record.overrun_alarm <= 1'b0;
              command_activate <= 1'b1;
            end
            command_ready <= 1'b1;
            command_changed <= epoch.change_seen;
          end
          phase <= SERVICE_WRITE;
        end

        SERVICE_WRITE: begin
          group_write <= 1'b1;
          group_record <= record;
          group_restart <= command_restart;
          group_ready <= command_ready;
          group_activate <= command_activate;
          group_changed <= command_changed;
          group_reference <= command_reference;
          group_reference_later <= command_later;
          group_offset <= vc11 ? 12'(STEP_VC11 - LEAD_VC11) : 12'(STEP_VC12 - LEAD_VC12);
          command_restart <= 1'b0;
          command_ready <= 1'b0;
          command_activate <= 1'b0;
          command_changed <= 1'b0;
          command_reference <= 1'b0;
          command_later <= 1'b0;
          alarm_event <= alarm_pending;
          alarm_pending <= 1'b0;
          phase <= epoch_dirty ? STORE_FIRST : (extra_dirty ? STORE_EXTRA : VISIT_START);
        end

        default: begin
          phase <= VISIT_START;
        end
      endcase
    end
  end

  // Copy the command as it is taken, because an APB reset alone frees the APB side's registers before it ends
  always_ff @(posedge clk) begin
    if ((mb_phase == MB_IDLE) && mb_request && !mb_acknowledge && core_ready) begin
      command_write <= mb_command_write;
      command_space <= mb_space;
      command_index <= mb_index;
      command_data <= mb_wdata[6:0];
    end
  end

  // Configuration of the core
  assign mb_group = command_index[5:0];
  assign mb_member = command_index[8:0];
  assign mb_group_ok = (command_index < 12'(NUM_GROUPS));
  assign mb_member_ok = vc11 ? (command_index < 12'(MEMBERS_VC11)) : (command_index < 12'(MEMBERS_VC12));
  assign mb_group_safe = mb_group_ok ? command_index[GROUP_BITS-1:0] : '0;
  assign mb_write_state_addr = mb_member;
  assign mb_write_state_group = command_data[6:1];

  // Find a failing command and the read data of a register command
  always_comb begin
    mb_decode_error = 1'b1;
    mb_decode_rdata = '0;
    case (command_space)
      4'd0: begin
        mb_decode_error = (command_index > 12'd1);
        mb_decode_rdata = (command_index == 12'd0) ? {31'd0, vc11} : {30'd0, status_credit_overflow, status_bad_member};
      end
      4'd1: begin
        mb_decode_error = ~mb_group_ok;
        mb_decode_rdata = {30'd0, config_lcas[mb_group_safe], config_enable[mb_group_safe]};
      end
      4'd2: begin
        mb_decode_error = ~mb_group_ok | command_write;
        mb_decode_rdata = {5'd0, records[mb_group_safe].delay, 1'b0,
                           records[mb_group_safe].ref_valid ? records[mb_group_safe].ref_member : 9'd0,
                           rs_ack[mb_group_safe], records[mb_group_safe].excess_alarm,
                           records[mb_group_safe].overrun_alarm, records[mb_group_safe].sequence_alarm,
                           records[mb_group_safe].state};
      end
      4'd3: begin
        mb_decode_error = ~mb_member_ok;
      end
      4'd4: begin
        mb_decode_error = ~mb_member_ok | command_write;
      end
    endcase
  end

  // Hold the result and error from the decode to the next command with no reset, because the APB side may still
  // load them after a core reset has begun
  always_ff @(posedge clk) begin
    if (mb_phase == MB_DECODE) begin
      mb_error <= mb_decode_error;
      mb_rdata <= mb_decode_rdata;
    end
    if (mb_phase == MB_FINISH) begin
      if (command_space == 4'd3) begin
        mb_rdata <= {25'd0, mb_member_group, (mb_member < 9'(MEMBERS_VC11)) && member_enable[mb_member]};
      end else begin
        mb_rdata <= {11'd0, mb_read_record.word1.error_count, mb_read_record.word1.ctrl,
                     mb_read_record.word1.sq, (mb_read_record.word0.join_tag != 2'd0),
                     mb_read_record.word1.status, mb_member_aligned};
      end
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      vc11 <= 1'b0;
      member_enable <= '0;
      status_bad_member <= 1'b0;
      status_credit_overflow <= 1'b0;
      mb_phase <= MB_IDLE;
      mb_acknowledge <= 1'b0;
      mb_read_state_request <= 1'b0;
      mb_write_state_read <= 1'b0;
      mb_write_state_write <= 1'b0;
      config_write <= 1'b0;
      config_group <= '0;
      config_enable_in <= 1'b0;
      config_lcas_in <= 1'b0;
      mb_dropped <= 1'b0;
      clear_pending <= 1'b0;
      clear_member <= '0;
    end else begin
      config_write <= 1'b0;

      // Note a request that fell before the acknowledge
      if ((mb_phase != MB_IDLE) && !mb_acknowledge && !mb_request) begin
        mb_dropped <= 1'b1;
      end

      // Keep the sticky status bits
      if (bad_member) begin
        status_bad_member <= 1'b1;
      end
      if (credit_overflow) begin
        status_credit_overflow <= 1'b1;
      end

      if (mb_read_state_grant) begin
        mb_read_state_request <= 1'b0;
      end
      if (mb_write_state_read && mb_write_state_read_grant) begin
        mb_write_state_read <= 1'b0;
      end
      if (mb_write_state_write && mb_write_state_write_grant) begin
        mb_write_state_write <= 1'b0;
      end
      if (clear_grant) begin
        clear_pending <= 1'b0;
      end

      case (mb_phase)
        MB_IDLE: begin
          if (mb_request && !mb_acknowledge && core_ready) begin
            mb_dropped <= 1'b0;
            mb_phase <= MB_DECODE;
          end
        end

        // Run register commands at once, start memory commands
        MB_DECODE: begin
          mb_phase <= MB_ACK;
          case (command_space)
            4'd0: begin
              if (command_index == 12'd0) begin
                if (command_write) begin
                  vc11 <= command_data[0];
                end
              end else if (command_index == 12'd1) begin
                if (command_write) begin
                  if (command_data[0]) begin
                    status_bad_member <= 1'b0;
                  end
                  if (command_data[1]) begin
                    status_credit_overflow <= 1'b0;
                  end
                end
              end
            end
            4'd1: begin
              if (mb_group_ok && command_write) begin
                config_write <= 1'b1;
                config_group <= mb_group;
                config_enable_in <= command_data[0];
                config_lcas_in <= command_data[1];
              end
            end
            4'd3: begin
              if (mb_member_ok && command_write && clear_pending) begin
                // Wait until the marks of the member written before are cleared
                mb_phase <= MB_DECODE;
              end else if (mb_member_ok && command_write) begin
                member_enable[mb_member] <= command_data[0];
                mb_write_state_write <= 1'b1;
                clear_pending <= 1'b1;
                clear_member <= mb_member;
                mb_phase <= MB_STATE;
              end else if (mb_member_ok) begin
                mb_write_state_read <= 1'b1;
                mb_phase <= MB_STATE;
              end
            end
            4'd4: begin
              if (mb_member_ok && !command_write) begin
                mb_read_state_request <= 1'b1;
                mb_write_state_read <= 1'b1;
                mb_phase <= MB_STATE;
              end
            end
          endcase
        end

        // Wait for the memory accesses and their data
        MB_STATE: begin
          if (!mb_read_state_request && !mb_write_state_read && !mb_write_state_write && !mb_read_capture && !mb_write_capture) begin
            mb_phase <= MB_FINISH;
          end
        end

        MB_FINISH: begin
          mb_phase <= MB_ACK;
        end

        // Four-phase handshake with the APB side. A command whose request fell first ends without an acknowledge,
        // because the APB side has forgotten it.
        MB_ACK: begin
          if (!mb_acknowledge && (mb_dropped || !mb_request)) begin
            mb_phase <= MB_IDLE;
          end else if (!mb_acknowledge) begin
            mb_acknowledge <= 1'b1;
          end else if (!mb_request) begin
            mb_acknowledge <= 1'b0;
            mb_phase <= MB_IDLE;
          end
        end

        default: begin
          mb_phase <= MB_IDLE;
        end
      endcase
    end
  end

  // Check that a member measured at a close belongs to its group's alignment, so that its origin holds, and that a
  // read of the write pointer comes only from a close. A member that lost its alignment keeps its origin.
  assert property (@(posedge clk) disable iff (!rst_n)
                   ((phase == CLOSE_MEASURE) && measure_capture)
                   |-> ((node.word0.join_tag == record.generation) || (node.word0.join_tag == 2'd0)))
    else $error("controller: a member measured at a close is outside its group's alignment");
  assert property (@(posedge clk) disable iff (!rst_n) !measure_request || (phase == CLOSE_MEASURE))
    else $error("controller: a write-pointer read outside a close");

endmodule
