// Catch-up probe of group state
`timescale 1ns/1ps

module catch_up_probe
  import vcat_pkg::*;
#(
  parameter int NUM_GROUPS = 32
) (
  input logic clk,
  input logic rst_n,
  input logic [NUM_GROUPS-1:0] judge_onehot,
  input logic [NUM_GROUPS-1:0] record_onehot,
  input logic activate,
  input logic reference_change,
  input logic [NUM_GROUPS-1:0] count_ok,
  input logic [NUM_GROUPS-1:0] at_boundary,
  input logic [NUM_GROUPS-1:0] ready,
  input logic [NUM_GROUPS-1:0] catching_up,
  input group_record_t [NUM_GROUPS-1:0] records,
  input logic caught_up,
  input logic overrun_new,
  input logic judge_take,
  input logic [5:0] judge_group,
  input logic step_valid,
  input logic [5:0] step_group
);

  localparam int GROUP_BITS = $clog2(NUM_GROUPS);

  logic [NUM_GROUPS-1:0] taken;
  logic [NUM_GROUPS-1:0] raised;
  logic [NUM_GROUPS-1:0] held;
  logic [NUM_GROUPS-1:0] mirror_error;
  logic [GROUP_BITS-1:0] step_index;
  logic [GROUP_BITS-1:0] judge_index;
  logic step_held;
  logic step_waiting;
  logic kept;
  logic spared;
  bit hold_reference;
  bit forcing;

  int taken_count [NUM_GROUPS];
  int raised_count [NUM_GROUPS];
  int kept_count [NUM_GROUPS];
  int spared_count [NUM_GROUPS];
  int mirror_count;

  assign step_index = (32'(step_group) < NUM_GROUPS) ? step_group[GROUP_BITS-1:0] : '0;
  assign judge_index = (32'(judge_group) < NUM_GROUPS) ? judge_group[GROUP_BITS-1:0] : '0;

  // Decode the branch that sets catching_q while the reader waits at its boundary
  for (genvar g = 0; g < NUM_GROUPS; g++) begin : branch
    assign taken[g] = judge_onehot[g] & count_ok[g] & ~caught_up & at_boundary[g] & ~ready[g]
                    & ~(record_onehot[g] & activate);
    assign raised[g] = taken[g] & ~catching_up[g];
    assign mirror_error[g] = held[g] & ~catching_up[g];
  end

  // Follow catching_q while the branch alone holds it
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held <= '0;
    end else begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (record_onehot[g] && activate) begin
          held[g] <= 1'b0;
        end else if (judge_onehot[g] && count_ok[g] && caught_up) begin
          if (held[g])
            $display("PROBE [%0.3f us] group %0d: catching_q from the branch cleared, fill back at the read margin",
                     $realtime / 1000.0, g);
          held[g] <= 1'b0;
        end else if (raised[g]) begin
          held[g] <= 1'b1;
        end
      end
    end
  end

  // Take the step's flags with the judged count, as judge_catching is taken
  always_ff @(posedge clk) begin
    if (step_valid) begin
      step_held <= held[step_index];
      step_waiting <= at_boundary[step_index] & ~ready[step_index];
    end
  end

  // Judge a fill of 17 or more after the wait by the catch-up rule only because of the branch
  assign kept = judge_take & count_ok[judge_index] & ~caught_up & step_held & ~step_waiting;
  assign spared = kept & ~overrun_new & (records[judge_index].state == GROUP_ACTIVE)
                & ~(record_onehot[judge_index] & (reference_change | activate));

  // Arm the counters
  initial begin
    hold_reference = $test$plusargs("probe_hold_reference");
    forcing = 1'b0;
    mirror_count = 0;
    foreach (taken_count[g]) begin
      taken_count[g] = 0;
      raised_count[g] = 0;
      kept_count[g] = 0;
      spared_count[g] = 0;
    end
    $display("PROBE catch-up branch of group_state armed");
    if (hold_reference)
      $display("PROBE reference changes will be held off after the first raise");
  end

  // Count the branch, printing the first event of each kind in each group
  always @(posedge clk) begin
    if (rst_n) begin
      for (int g = 0; g < NUM_GROUPS; g++) begin
        if (taken[g]) begin
          if (taken_count[g] == 0)
            $display("PROBE [%0.3f us] group %0d: first wait at the boundary judged with a fill of 17 or more",
                     $realtime / 1000.0, g);
          taken_count[g]++;
        end
        if (raised[g]) begin
          if (raised_count[g] == 0)
            $display("PROBE [%0.3f us] group %0d: first catching_q raised by the branch", $realtime / 1000.0, g);
          raised_count[g]++;
        end
        if (mirror_error[g])
          mirror_count++;
      end
      if (kept) begin
        if (kept_count[judge_index] == 0)
          $display("PROBE [%0.3f us] group %0d: first fill of 17 or more after the wait judged as catching up",
                   $realtime / 1000.0, judge_index);
        kept_count[judge_index]++;
      end
      if (spared) begin
        if (spared_count[judge_index] == 0)
          $display("PROBE [%0.3f us] group %0d: first overrun that the branch spared", $realtime / 1000.0,
                   judge_index);
        spared_count[judge_index]++;
      end
    end
  end

  // Hold off reference changes for 20,000 cycles after the first raise, only on request, to show that kept can count
  always @(posedge clk) begin
    if (hold_reference && !forcing && rst_n && |raised) begin
      forcing = 1'b1;
      $display("PROBE [%0.3f us] holding reference_change low for 20000 cycles", $realtime / 1000.0);
      force vcat_deskew_tb.dut.u_group_state.reference_change = 1'b0;
      repeat (20000) @(posedge clk);
      release vcat_deskew_tb.dut.u_group_state.reference_change;
      $display("PROBE [%0.3f us] reference_change released", $realtime / 1000.0);
    end
  end

  // Report the totals and every group that took the branch
  final begin
    int taken_total;
    int raised_total;
    int kept_total;
    int spared_total;
    taken_total = 0;
    raised_total = 0;
    kept_total = 0;
    spared_total = 0;
    foreach (taken_count[g]) begin
      taken_total += taken_count[g];
      raised_total += raised_count[g];
      kept_total += kept_count[g];
      spared_total += spared_count[g];
      if (taken_count[g] + kept_count[g] > 0)
        $display("PROBE group %0d: taken %0d, raised %0d, kept %0d, spared %0d", g, taken_count[g],
                 raised_count[g], kept_count[g], spared_count[g]);
    end
    $display("PROBE total: taken %0d, raised %0d, kept %0d, spared %0d, mirror errors %0d", taken_total,
             raised_total, kept_total, spared_total, mirror_count);
  end

endmodule

bind group_state catch_up_probe #(
  .NUM_GROUPS(NUM_GROUPS)
) u_catch_up_probe (
  .clk(clk),
  .rst_n(rst_n),
  .judge_onehot(judge_onehot),
  .record_onehot(record_onehot),
  .activate(activate),
  .reference_change(reference_change),
  .count_ok(count_ok),
  .at_boundary(at_boundary),
  .ready(ready),
  .catching_up(catching_up),
  .records(records),
  .caught_up(caught_up),
  .overrun_new(overrun_new),
  .judge_take(judge_take),
  .judge_group(judge_group),
  .step_valid(step_valid),
  .step_group(step_group)
);
