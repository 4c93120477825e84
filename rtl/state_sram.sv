// State memory macro wrapper
module state_sram #(
  parameter int RECORD_WIDTH = 32
) (
  input  logic clk,
  input  logic rst_n,
  input  logic scan_mode,
  input  logic a_read,
  input  logic [8:0] a_addr,
  output logic [RECORD_WIDTH-1:0] a_rdata,
  input  logic b_read,
  input  logic b_write,
  input  logic [8:0] b_addr,
  input  logic [RECORD_WIDTH-1:0] b_wdata,
  input  logic [RECORD_WIDTH-1:0] b_mask,
  output logic [RECORD_WIDTH-1:0] b_rdata
);

  // Check the packed record against the macro word
  if (RECORD_WIDTH != 32) begin : width_check
    $fatal(1, "state_sram: record of %0d bits does not fill a 32-bit word", RECORD_WIDTH);
  end

  logic a_enable;
  logic b_enable;

  // Hold the macro idle in scan mode
  assign a_enable = a_read & ~scan_mode;
  assign b_enable = (b_read | b_write) & ~scan_mode;

  // Check no address is read on port A while port B writes it, from the reset on
  assert property (@(posedge clk) disable iff (!rst_n) !(a_read && b_write && (a_addr == b_addr)))
    else $error("state_sram: read and write of address %0d in one cycle", a_addr);

  RM_IHPSG13_2P_512x32_c2_bm_bist u_macro (
    .A_CLK(clk),
    .A_MEN(a_enable),
    .A_WEN(1'b0),
    .A_REN(a_read),
    .A_ADDR(a_addr),
    .A_DIN(32'd0),
    .A_DLY(1'b1),
    .A_DOUT(a_rdata),
    .A_BM(32'd0),
    .A_BIST_CLK(1'b0),
    .A_BIST_EN(1'b0),
    .A_BIST_MEN(1'b0),
    .A_BIST_WEN(1'b0),
    .A_BIST_REN(1'b0),
    .A_BIST_ADDR(9'd0),
    .A_BIST_DIN(32'd0),
    .A_BIST_BM(32'd0),
    .B_CLK(clk),
    .B_MEN(b_enable),
    .B_WEN(b_write),
    .B_REN(b_read),
    .B_ADDR(b_addr),
    .B_DIN(b_wdata),
    .B_DLY(1'b1),
    .B_DOUT(b_rdata),
    .B_BM(b_mask),
    .B_BIST_CLK(1'b0),
    .B_BIST_EN(1'b0),
    .B_BIST_MEN(1'b0),
    .B_BIST_WEN(1'b0),
    .B_BIST_REN(1'b0),
    .B_BIST_ADDR(9'd0),
    .B_BIST_DIN(32'd0),
    .B_BIST_BM(32'd0)
  );

endmodule
