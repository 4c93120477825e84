// LCAS report port
module lcas_report
  import vcat_pkg::*;
(
  input  logic clk,
  input  logic rst_n,
  input  logic report_valid,
  input  report_t report,
  output logic lr_valid,
  output logic [5:0] lr_group,
  output logic [8:0] lr_member,
  output logic [5:0] lr_sq,
  output logic lr_status,
  output logic lr_in_group,
  output logic lr_rs_ack,
  output logic [7:0] lr_rx_mst,
  output logic [2:0] lr_rx_mst_base,
  output logic lr_rx_rs_ack
);

  // Drive the port from its own registers
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      lr_valid <= 1'b0;
      lr_group <= '0;
      lr_member <= '0;
      lr_sq <= '0;
      lr_status <= 1'b0;
      lr_in_group <= 1'b0;
      lr_rs_ack <= 1'b0;
      lr_rx_mst <= '0;
      lr_rx_mst_base <= '0;
      lr_rx_rs_ack <= 1'b0;
    end else begin
      lr_valid <= report_valid;
      if (report_valid) begin
        lr_group <= report.group;
        lr_member <= report.member;
        lr_sq <= report.sq;
        lr_status <= report.status;
        lr_in_group <= report.in_group;
        lr_rs_ack <= report.rs_ack;
        lr_rx_mst <= report.rx_mst;
        lr_rx_mst_base <= report.rx_mst_base;
        lr_rx_rs_ack <= report.rx_rs_ack;
      end
    end
  end

endmodule
