// Reset synchronizer with scan bypass
module reset_sync (
  input  logic clk,
  input  logic rst_port_n,
  input  logic scan_mode,
  output logic rst_n
);

  logic stage1;
  logic stage2;

  // Assert at once, release after two edges
  always_ff @(posedge clk or negedge rst_port_n) begin
    if (!rst_port_n) begin
      stage1 <= 1'b0;
      stage2 <= 1'b0;
    end else begin
      stage1 <= 1'b1;
      stage2 <= stage1;
    end
  end

  // The synchronizer flops sit in the scan chains, so scan mode takes the port reset
  assign rst_n = scan_mode ? rst_port_n : stage2;

endmodule
