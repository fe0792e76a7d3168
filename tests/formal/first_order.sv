// ---------------------------------------------------------------------------
// first_order.sv : unbroken run of first lane pairs, sequencer level
// ---------------------------------------------------------------------------

// The distributor, decoder and sequencer as in crake_dth, and the lane chain
// for its valid bits and the last lane's read. What the line error pipeline,
// the collector and the lanes' residue writes report back to the sequencer
// is left free, so the result holds whatever they drive. Both resets are
// free as well.
module first_order
  import crake_pkg::*;
(
  input  logic                 clk,
  input  logic                 port_reset_n,
  input  logic                 reset_n,
  input  logic                 test_mode,
  input  logic [PIX_WIDTH-1:0] pix_in_data,
  input  logic                 pix_in_cfg,
  input  logic                 pix_in_valid,
  input  logic                 first_lane_write,
  input  logic                 collector_read,
  input  logic                 lanes_busy,
  input  logic                 line_error_busy,
  input  logic                 collector_idle
);

  crake_state_t          state;
  crake_config_t         settings;
  logic                  accepting_next;
  logic                  start;
  logic                  load_active;
  logic                  load_pending;
  logic                  apply_pending;
  logic                  pending_valid;
  logic                  ending;
  logic                  advance;
  logic                  config_take;
  logic                  pixel_write;
  logic                  pixel_last;
  logic [PIX_WIDTH-1:0]  beat;
  logic                  tgt_write;
  logic [ADDR_WIDTH-1:0] tgt_write_addr;
  logic [PIX_WIDTH-1:0]  tgt_write_data;
  logic                  pix_in_ready;
  logic                  first_valid;
  crake_slot_t           first_slot;
  logic [PAIR_WIDTH-1:0] first_pair;
  logic [LANES:0]        slot_valid;
  crake_slot_t           slot [LANES+1];
  logic [LANES-1:0]      tgt_read;
  logic                  last_lane_read;

  crake_distributor u_dist (
    .clk            (clk),
    .port_reset_n   (port_reset_n),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .pix_in_data    (pix_in_data),
    .pix_in_cfg     (pix_in_cfg),
    .pix_in_valid   (pix_in_valid),
    .pix_in_ready   (pix_in_ready),
    .state          (state),
    .accepting_next (accepting_next),
    .start          (start),
    .last_pair      (settings.last_pair),
    .last_band      (settings.last_band),
    .last_lane_read (last_lane_read),
    .config_take    (config_take),
    .pixel_write    (pixel_write),
    .pixel_last     (pixel_last),
    .beat           (beat),
    .tgt_write      (tgt_write),
    .tgt_addr       (tgt_write_addr),
    .tgt_data       (tgt_write_data)
  );

  crake_config u_cfg (
    .clk           (clk),
    .reset_n       (reset_n),
    .beat          (beat),
    .load_active   (load_active),
    .load_pending  (load_pending),
    .apply_pending (apply_pending),
    .active        (settings),
    .pending_valid (pending_valid)
  );

  crake_sequencer u_seq (
    .clk              (clk),
    .reset_n          (reset_n),
    .config_take      (config_take),
    .pixel_write      (pixel_write),
    .pixel_last       (pixel_last),
    .last_pair        (settings.last_pair),
    .pending_valid    (pending_valid),
    .first_lane_write (first_lane_write),
    .collector_read   (collector_read),
    .lanes_busy       (lanes_busy),
    .line_error_busy  (line_error_busy),
    .collector_idle   (collector_idle),
    .state            (state),
    .accepting_next   (accepting_next),
    .start            (start),
    .load_active      (load_active),
    .load_pending     (load_pending),
    .apply_pending    (apply_pending),
    .ending           (ending),
    .advance          (advance),
    .first_valid      (first_valid),
    .first_slot       (first_slot),
    .first_pair       (first_pair)
  );

  assign slot_valid[0]  = first_valid;
  assign slot[0]        = first_slot;
  assign last_lane_read = tgt_read[LANES-1];

  for (genvar k = 0; k < LANES; k++) begin : g_lane
    crake_lane #(
      .FIRST (k == 0)
    ) lane (
      .clk            (clk),
      .reset_n        (reset_n),
      .test_mode      (test_mode),
      .advance        (advance),
      .threshold      (settings.threshold),
      .share          (settings.share),
      .first_subframe (settings.first),
      .valid_in       (slot_valid[k]),
      .slot_in        (slot[k]),
      .above_in       ('0),
      .tgt_read       (tgt_read[k]),
      .tgt_addr       (),
      .tgt_data       ('0),
      .res_write      (),
      .res_addr       (),
      .res_data       (),
      .valid_out      (slot_valid[k+1]),
      .slot_out       (slot[k+1]),
      .above_out      (),
      .above_valid    (),
      .busy           ()
    );
  end

  // Words read by the first lane and not yet by the last lane
  logic [LANES-2:0][COUNT_WIDTH-1:0] held;
  logic [COUNT_WIDTH-1:0]            in_flight;

  for (genvar k = 0; k < LANES - 1; k++) begin : g_held
    assign held[k] = COUNT_WIDTH'(g_lane[k].lane.read_valid) + COUNT_WIDTH'(g_lane[k].lane.data_valid)
                   + COUNT_WIDTH'(g_lane[k].lane.base_valid) + COUNT_WIDTH'(g_lane[k].lane.pixel_valid)
                   + COUNT_WIDTH'(g_lane[k].lane.below_valid);
  end

  assign in_flight = held[0] + held[1] + held[2];

  // Each lane after the first takes its read stage valid bit from the lane
  // above in the advance in which that lane loads its above_valid, so the two
  // are one bit, which the lane taint runs rely on.
  for (genvar k = 0; k < LANES - 1; k++) begin : g_handoff
    always @(*) begin
      assert (g_lane[k+1].lane.read_valid == g_lane[k].lane.above_valid);
    end
  end

  // Invariants for the induction. Without a start, a first lane that has
  // left an advance without a valid pair after column 0 stays empty until
  // the next start, because no word is written outside the run state. The
  // distributor's count of unfreed words is the first lane's count of unread
  // words plus the pairs between the first and the last lane's read, so the
  // first lane's count never passes the depth. The count flags hold once the
  // sequencer has left the idle state, which the start of zeros needs.
  always @(*) begin
    assert (u_seq.state != 2'd3);
    if (state != STATE_IDLE) begin
      assert (u_seq.available_zero == (u_seq.available == '0));
      assert (u_seq.available_one == (u_seq.available == COUNT_WIDTH'(1)));
    end
    assert (u_dist.target_count == u_seq.available + in_flight);
    assert (u_dist.target_count <= COUNT_WIDTH'(DEPTH));
    assert (u_seq.available <= u_dist.target_count);
    assert (u_dist.target_full == (u_dist.target_count == COUNT_WIDTH'(DEPTH)));
    if (advance && (state == STATE_RUN)) begin
      assert (!u_seq.available_zero);
    end
    if ((state != STATE_IDLE) && (first_pair != '0) && !g_lane[0].lane.read_valid) begin
      assert ((state == STATE_DRAIN) && u_seq.available_zero);
    end
  end

  always @(*) begin
    assume (!test_mode);
`ifdef FAULT
    // A pair that starts a row is no exception here, which must fail
    if (advance && first_valid) begin
`else
    if (advance && first_valid && !first_slot.first_col) begin
`endif
      assert (g_lane[0].lane.read_valid);
    end
  end

endmodule
