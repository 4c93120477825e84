// Deskew bank model
module RM_IHPSG13_1P_2048x64_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [10:0] A_ADDR,
  input  logic [63:0] A_DIN,
  input  logic A_DLY,
  output logic [63:0] A_DOUT,
  input  logic [63:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [10:0] A_BIST_ADDR,
  input  logic [63:0] A_BIST_DIN,
  input  logic [63:0] A_BIST_BM
);

  logic [63:0] memory [0:2047];
  logic [63:0] written;

  // Merge the masked write data
  assign written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);

  // Write, read and write-through on the rising edge
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= written;
      if (A_REN) begin
        A_DOUT <= written;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  // Flag the unused test port
  always_ff @(posedge A_CLK) begin
    assert (!A_BIST_EN) else $error("bank model: BIST enabled");
  end

endmodule
