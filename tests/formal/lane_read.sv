// ---------------------------------------------------------------------------
// lane_read.sv : lane miter for the target read enable mutant
// ---------------------------------------------------------------------------

// Default: lane 0 of the original against lane 0 of the mutant, which also
// reads its target buffer in advances without a valid pair. INNER: an
// original inner lane against itself, with the error from the lane above
// free in both copies wherever the lane does not use it.
module lane_read
  import crake_pkg::*;
(
  input  logic                  clk,
  input  logic                  reset_n,
  input  logic                  test_mode,
  input  logic                  advance,
  input  logic [9:0]            threshold,
  input  crake_share_t          share,
  input  logic                  first_subframe,
  input  logic                  valid_in,
  input  crake_slot_t           slot_in,
  input  crake_above_t          above_in,
  input  crake_above_t          other_above_in,
  input  logic [WORD_WIDTH-1:0] fresh,
  input  logic [WORD_WIDTH-1:0] other_fresh
);

  logic                     gold_tgt_read;
  logic [ADDR_WIDTH-1:0]    gold_tgt_addr;
  logic [WORD_WIDTH-1:0]    gold_tgt_data;
  logic                     gold_res_write;
  logic [ADDR_WIDTH-1:0]    gold_res_addr;
  logic [RESIDUE_WIDTH-1:0] gold_res_data;
  logic                     gold_valid_out;
  crake_slot_t              gold_slot_out;
  crake_above_t             gold_above_out;
  logic                     gold_above_valid;
  logic                     gold_busy;

  logic                     gate_tgt_read;
  logic [ADDR_WIDTH-1:0]    gate_tgt_addr;
  logic [WORD_WIDTH-1:0]    gate_tgt_data;
  logic                     gate_res_write;
  logic [ADDR_WIDTH-1:0]    gate_res_addr;
  logic [RESIDUE_WIDTH-1:0] gate_res_data;
  logic                     gate_valid_out;
  crake_slot_t              gate_slot_out;
  crake_above_t             gate_above_out;
  logic                     gate_above_valid;
  logic                     gate_busy;
  crake_above_t             gate_above_in;

`ifdef INNER
  localparam bit FIRST_LANE = 1'b0;
  assign gate_above_in = other_above_in;
`else
  localparam bit FIRST_LANE = 1'b1;
  assign gate_above_in = above_in;
`endif

  crake_lane #(
    .FIRST (FIRST_LANE)
  ) gold (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .threshold      (threshold),
    .share          (share),
    .first_subframe (first_subframe),
    .valid_in       (valid_in),
    .slot_in        (slot_in),
    .above_in       (above_in),
    .tgt_read       (gold_tgt_read),
    .tgt_addr       (gold_tgt_addr),
    .tgt_data       (gold_tgt_data),
    .res_write      (gold_res_write),
    .res_addr       (gold_res_addr),
    .res_data       (gold_res_data),
    .valid_out      (gold_valid_out),
    .slot_out       (gold_slot_out),
    .above_out      (gold_above_out),
    .above_valid    (gold_above_valid),
    .busy           (gold_busy)
  );

`ifdef INNER
  crake_lane #(
`else
  crake_lane_mutant #(
`endif
    .FIRST (FIRST_LANE)
  ) gate (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .threshold      (threshold),
    .share          (share),
    .first_subframe (first_subframe),
    .valid_in       (valid_in),
    .slot_in        (slot_in),
    .above_in       (gate_above_in),
    .tgt_read       (gate_tgt_read),
    .tgt_addr       (gate_tgt_addr),
    .tgt_data       (gate_tgt_data),
    .res_write      (gate_res_write),
    .res_addr       (gate_res_addr),
    .res_data       (gate_res_data),
    .valid_out      (gate_valid_out),
    .slot_out       (gate_slot_out),
    .above_out      (gate_above_out),
    .above_valid    (gate_above_valid),
    .busy           (gate_busy)
  );

  // ---------------------------------------------------------------------------
  // Target buffer read port
  // ---------------------------------------------------------------------------

  // The buffer is written by the distributor alone, the same in both designs,
  // so two reads of one address in one cycle return one value (fresh). A
  // read that only the mutant issues returns any value (other_fresh).
  always_ff @(posedge clk) begin
    if (gold_tgt_read) begin
      gold_tgt_data <= fresh;
    end
    if (gate_tgt_read) begin
      gate_tgt_data <= gold_tgt_read ? fresh : other_fresh;
    end
  end

  // ---------------------------------------------------------------------------
  // Inputs
  // ---------------------------------------------------------------------------

  // Functional mode. A pair that does not start a row follows a valid pair
  // in the previous advance, since the first lane reads the words of a
  // subframe in an unbroken run and the lanes below repeat that run.
  always @(*) begin
    assume (!test_mode);
    if (advance && valid_in && !slot_in.first_col) begin
      assume (gold.read_valid);
    end
`ifdef INNER
    if (advance && gold.read_valid) begin
      assume (other_above_in == above_in);
    end
`endif
  end

  // ---------------------------------------------------------------------------
  // Outputs where the rest of the engine uses them
  // ---------------------------------------------------------------------------

  always @(*) begin
    assert (gate_tgt_addr == gold_tgt_addr);
`ifdef INNER
    assert (gate_tgt_read == gold_tgt_read);
`else
    assert (!gold_tgt_read || gate_tgt_read);
`endif
    assert (gate_res_write == gold_res_write);
    assert (gate_res_addr == gold_res_addr);
    if (gold_res_write) begin
      assert (gate_res_data == gold_res_data);
    end
    assert (gate_valid_out == gold_valid_out);
    assert (gate_slot_out == gold_slot_out);
    assert (gate_above_valid == gold_above_valid);
    assert (gate_busy == gold_busy);
    if (gold_above_valid) begin
      assert (gate_above_out == gold_above_out);
    end
  end

  // ---------------------------------------------------------------------------
  // Invariants for the induction
  // ---------------------------------------------------------------------------

  // Stage registers agree wherever the stage holds a valid pair. A valid
  // pair that does not start a row has a valid pair one stage ahead.
  always @(*) begin
    assert (gate.read_valid == gold.read_valid);
    assert (gate.data_valid == gold.data_valid);
    assert (gate.base_valid == gold.base_valid);
    assert (gate.pixel_valid == gold.pixel_valid);
    assert (gate.below_valid == gold.below_valid);
    assert (gate.read_slot == gold.read_slot);
    assert (gate.data_slot == gold.data_slot);
    assert (gate.base_slot == gold.base_slot);
    assert (gate.pixel_slot == gold.pixel_slot);
    assert (gate.below_slot == gold.below_slot);

    if (gold.read_valid) begin
      assert (gate_tgt_data == gold_tgt_data);
    end
    if (gold.data_valid) begin
      assert (gate.word == gold.word);
`ifdef INNER
      assert (gate.above == gold.above);
`endif
    end
    if (gold.base_valid) begin
      assert (gate.even_base == gold.even_base);
      assert (gate.odd_base == gold.odd_base);
      assert (gate.u_quantizer.left == gold.u_quantizer.left);
    end
    if (gold.pixel_valid) begin
      assert (gate.u_quantizer.even_pixel == gold.u_quantizer.even_pixel);
      assert (gate.u_quantizer.odd_off == gold.u_quantizer.odd_off);
      assert (gate.u_quantizer.odd_on == gold.u_quantizer.odd_on);
      assert (gate.u_quantizer.odd_decision == gold.u_quantizer.odd_decision);
    end
    if (gold.below_valid) begin
      assert (gate.even_sum == gold.even_sum);
      assert (gate.odd_partial == gold.odd_partial);
      assert (gate.right_carry == gold.right_carry);
    end

    if (gold.read_valid && !gold.read_slot.first_col) begin
      assert (gold.data_valid);
    end
    if (gold.data_valid && !gold.data_slot.first_col) begin
      assert (gold.base_valid);
    end
    if (gold.base_valid && !gold.base_slot.first_col) begin
      assert (gold.pixel_valid);
    end
    if (gold.pixel_valid && !gold.pixel_slot.first_col) begin
      assert (gold.below_valid);
    end
  end

endmodule
