// Memory pin models for scan shift

// The memories must stay disabled in scan mode, so an enabled clock edge is an
// error here and the read data is left unknown.
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [10:0] A_ADDR,
  input  wire [63:0] A_DIN,
  input  wire A_DLY,
  output wire [63:0] A_DOUT,
  input  wire [63:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [10:0] A_BIST_ADDR,
  input  wire [63:0] A_BIST_DIN,
  input  wire [63:0] A_BIST_BM
);

  assign A_DOUT = 64'bx;

  always @(posedge A_CLK) begin
    if (A_MEN || A_BIST_MEN) begin
      $display("scan: ERROR %m enabled in scan mode at %0t", $time);
    end
  end

endmodule

module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  wire A_CLK,
  input  wire A_MEN,
  input  wire A_WEN,
  input  wire A_REN,
  input  wire [8:0] A_ADDR,
  input  wire [31:0] A_DIN,
  input  wire A_DLY,
  output wire [31:0] A_DOUT,
  input  wire [31:0] A_BM,
  input  wire A_BIST_CLK,
  input  wire A_BIST_EN,
  input  wire A_BIST_MEN,
  input  wire A_BIST_WEN,
  input  wire A_BIST_REN,
  input  wire [8:0] A_BIST_ADDR,
  input  wire [31:0] A_BIST_DIN,
  input  wire [31:0] A_BIST_BM,
  input  wire B_CLK,
  input  wire B_MEN,
  input  wire B_WEN,
  input  wire B_REN,
  input  wire [8:0] B_ADDR,
  input  wire [31:0] B_DIN,
  input  wire B_DLY,
  output wire [31:0] B_DOUT,
  input  wire [31:0] B_BM,
  input  wire B_BIST_CLK,
  input  wire B_BIST_EN,
  input  wire B_BIST_MEN,
  input  wire B_BIST_WEN,
  input  wire B_BIST_REN,
  input  wire [8:0] B_BIST_ADDR,
  input  wire [31:0] B_BIST_DIN,
  input  wire [31:0] B_BIST_BM
);

  assign A_DOUT = 32'bx;
  assign B_DOUT = 32'bx;

  always @(posedge A_CLK) begin
    if (A_MEN || A_BIST_MEN) begin
      $display("scan: ERROR %m port A enabled in scan mode at %0t", $time);
    end
  end

  always @(posedge B_CLK) begin
    if (B_MEN || B_BIST_MEN) begin
      $display("scan: ERROR %m port B enabled in scan mode at %0t", $time);
    end
  end

endmodule
