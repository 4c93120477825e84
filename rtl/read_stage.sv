// Read stage
module read_stage
  import vcat_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic vc11,

  // R2 read from the scheduler
  input  logic r2_valid,
  input  logic [5:0] r2_group,
  input  logic [2:0] r2_bank,
  input  logic [8:0] r2_origin,
  input  logic [8:0] r2_offset,
  input  logic [10:0] r2_base,

  // Bank ports
  output logic [7:0] bank_read,
  output logic [10:0] bank_addr,
  output logic [2:0] lane,
  input  logic [7:0][7:0] lane_data,

  // Demapper port
  output logic dm_valid,
  output logic [7:0] dm_data,
  output logic [5:0] dm_group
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

  logic [9:0] byte_sum;
  logic [8:0] region_byte;

  logic r3_valid;
  logic [5:0] r3_group;
  logic [2:0] r3_bank;
  logic [2:0] r3_lane;

  logic r4_valid;
  logic [5:0] r4_group;
  logic [2:0] r4_bank;
  logic [2:0] r4_lane;

  // Form the word address at R2, ahead of the band crossing
  assign byte_sum = {1'b0, r2_origin} + {1'b0, r2_offset};

  always_comb begin
    if (line_vc11 && (byte_sum >= 10'(REGION_VC11))) begin
      region_byte = 9'(byte_sum - 10'(REGION_VC11));
    end else begin
      region_byte = byte_sum[8:0];
    end
  end

  assign bank_addr = r2_base + {5'd0, region_byte[8:3]};

  always_comb begin
    bank_read = 8'd0;
    bank_read[r2_bank] = r2_valid;
  end

  // R2 to R4 beside the data
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      r3_valid <= 1'b0;
      r4_valid <= 1'b0;
    end else begin
      r3_valid <= r2_valid;
      r4_valid <= r3_valid;
    end
  end

  always_ff @(posedge clk) begin
    r3_group <= r2_group;
    r3_bank <= r2_bank;
    r3_lane <= region_byte[2:0];
    r4_group <= r3_group;
    r4_bank <= r3_bank;
    r4_lane <= r3_lane;
  end

  assign lane = r4_lane;

  // Output register at R5
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      dm_valid <= 1'b0;
      dm_data <= '0;
      dm_group <= '0;
    end else begin
      dm_valid <= r4_valid;
      if (r4_valid) begin
        dm_data <= lane_data[r4_bank];
        dm_group <= r4_group;
      end
    end
  end

endmodule
