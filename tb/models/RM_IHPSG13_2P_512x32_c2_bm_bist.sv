// State memory model
module RM_IHPSG13_2P_512x32_c2_bm_bist (
  input  logic A_CLK,
  input  logic A_MEN,
  input  logic A_WEN,
  input  logic A_REN,
  input  logic [8:0] A_ADDR,
  input  logic [31:0] A_DIN,
  input  logic A_DLY,
  output logic [31:0] A_DOUT,
  input  logic [31:0] A_BM,
  input  logic A_BIST_CLK,
  input  logic A_BIST_EN,
  input  logic A_BIST_MEN,
  input  logic A_BIST_WEN,
  input  logic A_BIST_REN,
  input  logic [8:0] A_BIST_ADDR,
  input  logic [31:0] A_BIST_DIN,
  input  logic [31:0] A_BIST_BM,
  input  logic B_CLK,
  input  logic B_MEN,
  input  logic B_WEN,
  input  logic B_REN,
  input  logic [8:0] B_ADDR,
  input  logic [31:0] B_DIN,
  input  logic B_DLY,
  output logic [31:0] B_DOUT,
  input  logic [31:0] B_BM,
  input  logic B_BIST_CLK,
  input  logic B_BIST_EN,
  input  logic B_BIST_MEN,
  input  logic B_BIST_WEN,
  input  logic B_BIST_REN,
  input  logic [8:0] B_BIST_ADDR,
  input  logic [31:0] B_BIST_DIN,
  input  logic [31:0] B_BIST_BM
);

  logic [31:0] memory [0:511];
  logic [31:0] a_written;
  logic [31:0] b_written;

  // Merge the masked write data of each port
  assign a_written = (memory[A_ADDR] & ~A_BM) | (A_DIN & A_BM);
  assign b_written = (memory[B_ADDR] & ~B_BM) | (B_DIN & B_BM);

  // Port A
  always_ff @(posedge A_CLK) begin
    if (A_MEN && A_WEN) begin
      memory[A_ADDR] <= a_written;
      if (A_REN) begin
        A_DOUT <= a_written;
      end
    end else if (A_MEN && A_REN) begin
      A_DOUT <= memory[A_ADDR];
    end
  end

  // Port B
  always_ff @(posedge B_CLK) begin
    if (B_MEN && B_WEN) begin
      memory[B_ADDR] <= b_written;
      if (B_REN) begin
        B_DOUT <= b_written;
      end
    end else if (B_MEN && B_REN) begin
      B_DOUT <= memory[B_ADDR];
    end
  end

  // Flag the unused test ports
  always_ff @(posedge A_CLK) begin
    assert (!A_BIST_EN && !B_BIST_EN) else $error("state memory model: BIST enabled");
  end

endmodule
