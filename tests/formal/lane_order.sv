// ---------------------------------------------------------------------------
// lane_order.sv : unbroken run of first lane pairs, proof on the original
// ---------------------------------------------------------------------------

module lane_order
  import crake_pkg::*;
(
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic [PIX_WIDTH-1:0]   pix_in_data,
  input  logic                   pix_in_cfg,
  input  logic                   pix_in_valid,
  input  logic                   res_out_ready,
  input  logic                   bp_out_ready,
  input  logic                   scan_en,
  input  logic                   test_mode,
  input  logic [SCAN_CHAINS-1:0] scan_in
);

  crake_dth dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_cfg    (pix_in_cfg),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (),
    .res_out_data  (),
    .res_out_first (),
    .res_out_valid (),
    .res_out_ready (res_out_ready),
    .bp_out_data   (),
    .bp_out_first  (),
    .bp_out_valid  (),
    .bp_out_ready  (bp_out_ready),
    .fab_clk       (clk),
    .fab_rst_n     (1'b0),
    .fab_in_data   ('0),
    .fab_in_be     ('0),
    .fab_in_valid  (1'b0),
    .fab_out_data  (),
    .fab_out_be    (),
    .fab_out_valid (),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      ()
  );

  // Functional mode, minimum reset length
  logic [1:0] low_samples;
  logic       rst_n_last;

  always_ff @(posedge clk) begin
    rst_n_last  <= rst_n;
    low_samples <= rst_n ? 2'd0 : (low_samples == 2'd3 ? 2'd3 : low_samples + 2'd1);
  end

  always @(*) begin
    assume (!test_mode);
    if (rst_n && !rst_n_last) begin
      assume (low_samples == 2'd3);
    end
  end

  // The lane miter assumes this of the first lane's input
  always @(*) begin
    if (dut.advance && dut.slot_valid[0] && !dut.first_slot.first_col) begin
      assert (dut.u_lane_0.read_valid);
    end
  end

endmodule
