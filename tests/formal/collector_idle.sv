// ---------------------------------------------------------------------------
// collector_idle.sv : drain term of the collector, proof on the original
// ---------------------------------------------------------------------------

module collector_idle
  import crake_pkg::*;
(
  input  logic                                clk,
  input  logic                                rst_n,
  input  logic                                test_mode,
  input  logic                                start,
  input  logic                                ending,
  input  logic                                last_lane_write,
  input  logic [LANES-1:0][RESIDUE_WIDTH-1:0] read_data,
  input  logic                                res_out_ready,
  input  logic                                bp_out_ready
);

  // The collector's other inputs are left free, so the result holds for
  // whatever the sequencer and the lanes drive. Its resets come from the
  // synchronizer exactly as in crake_dth.
  logic port_reset_n;
  logic reset_n;

  crake_reset_sync u_rst_sync (
    .clk          (clk),
    .reset_n_pin  (rst_n),
    .test_mode    (test_mode),
    .port_reset_n (port_reset_n),
    .reset_n      (reset_n)
  );

  crake_collector u_coll (
    .clk             (clk),
    .port_reset_n    (port_reset_n),
    .reset_n         (reset_n),
    .test_mode       (test_mode),
    .start           (start),
    .ending          (ending),
    .last_lane_write (last_lane_write),
    .read            (),
    .read_addr       (),
    .read_data       (read_data),
    .res_out_data    (),
    .res_out_first   (),
    .res_out_valid   (),
    .res_out_ready   (res_out_ready),
    .bp_out_data     (),
    .bp_out_first    (),
    .bp_out_valid    (),
    .bp_out_ready    (bp_out_ready),
    .idle            ()
  );

  // ---------------------------------------------------------------------------
  // Operating conditions
  // ---------------------------------------------------------------------------

  // Functional mode, and a reset pin that is sampled low at three edges at
  // least (minimum reset length of the specification)
  logic [1:0] low_samples;
  logic       rst_n_last;

  always_ff @(posedge clk) begin
    rst_n_last  <= rst_n;
    low_samples <= rst_n ? 2'd0 : (low_samples == 2'd3 ? 2'd3 : low_samples + 2'd1);
  end

  always @(*) begin
    assume (!test_mode);
`ifndef ANY_RESET
    if (rst_n && !rst_n_last) begin
      assume (low_samples == 2'd3);
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // Drain term
  // ---------------------------------------------------------------------------

  // The mutant drops ~fetched.valid from the idle term. It changes nothing
  // when the other terms already rule out a word in the second read stage.
  logic others;
  logic others_without_credit;

  assign others = (u_coll.written == '0) & ~u_coll.fetch.valid & ~u_coll.gathering
                & ~u_coll.res_out_valid & ~u_coll.bp_out_valid
                & (u_coll.res_credit == 3'd4) & (u_coll.bp_credit == 3'd4);
  assign others_without_credit = (u_coll.written == '0) & ~u_coll.fetch.valid & ~u_coll.gathering
                               & ~u_coll.res_out_valid & ~u_coll.bp_out_valid & (u_coll.bp_credit == 3'd4);

  // FAULT drops the residue credit term, which must give a counterexample
  always @(*) begin
`ifdef FAULT
    assert (!(others_without_credit && u_coll.fetched.valid));
`else
    assert (!(others && u_coll.fetched.valid));
`endif
  end

endmodule
