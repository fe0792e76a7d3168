// ---------------------------------------------------------------------------
// lane_taint.sv : taint of the first lane's read mutant through a lane
// ---------------------------------------------------------------------------

// Cells defined in taint_cells.il, read after this file
(* blackbox *)
module taint_set (
  input  logic [31:0] A,
  input  logic [31:0] SET,
  output logic [31:0] Y
);
endmodule

(* blackbox *)
module taint_get (
  input  logic [63:0] A,
  output logic [63:0] Y
);
endmodule

// One original lane. Its values are those of the original design, and a bit
// is tainted wherever the mutant's value may differ. Default: the first lane,
// tainted at its read data after each advance without a valid pair. INNER: an
// inner lane with its line error pipeline, tainted at the error from the
// lane above wherever the lane does not use it for a valid pair.
module lane_taint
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
  input  logic                  above_taint,
  input  logic [WORD_WIDTH-1:0] fresh,
  input  logic                  start,
  input  logic [PAIR_WIDTH-1:0] last_pair,
  input  logic                  first_valid,
  input  logic                  first_top_row,
  input  logic [PAIR_WIDTH-1:0] first_pair,
  input  logic [WORD_WIDTH-1:0] line_read_data
);

`ifdef INNER
  localparam bit FIRST_LANE = 1'b0;
`else
  localparam bit FIRST_LANE = 1'b1;
`endif

  // ---------------------------------------------------------------------------
  // Read data and error from above
  // ---------------------------------------------------------------------------

  // Any value may come out of the target buffer (fresh). Both designs read
  // one address of equal contents in an advance with a valid pair, and only
  // the mutant reads in the others, so its read data may differ from the
  // first advance without a valid pair up to the next read of both.
  logic                  read_taint;
  logic [WORD_WIDTH-1:0] tgt_data;
  logic [WORD_WIDTH-1:0] above_word;
  crake_above_t          lane_above_in;

  initial read_taint = 1'b0;

  // FAULT taints the read of a valid pair as well in the first lane, and
  // lets the error from above be tainted for a valid pair in an inner lane.
  // Both must fail.
  always_ff @(posedge clk) begin
    if (advance) begin
`ifdef FAULT
      read_taint <= FIRST_LANE;
`else
      read_taint <= FIRST_LANE & ~valid_in;
`endif
    end
  end

  taint_set u_read_taint (
    .A   (fresh),
    .SET ({WORD_WIDTH{read_taint}}),
    .Y   (tgt_data)
  );

  // The first lane's error from above comes from the line error buffer,
  // whose writes the INNER run shows untainted. An inner lane's comes from
  // the lane above, untainted wherever that lane's above_valid is set.
  taint_set u_above_taint (
    .A   ({6'b000000, above_in}),
    .SET ({WORD_WIDTH{above_taint & ~FIRST_LANE}}),
    .Y   (above_word)
  );

  assign lane_above_in = above_word[25:0];

  // ---------------------------------------------------------------------------
  // Lane
  // ---------------------------------------------------------------------------

  logic                     tgt_read;
  logic [ADDR_WIDTH-1:0]    tgt_addr;
  logic                     res_write;
  logic [ADDR_WIDTH-1:0]    res_addr;
  logic [RESIDUE_WIDTH-1:0] res_data;
  logic                     valid_out;
  crake_slot_t              slot_out;
  crake_above_t             above_out;
  logic                     above_valid;
  logic                     busy;

  crake_lane #(
    .FIRST (FIRST_LANE)
  ) lane (
    .clk            (clk),
    .reset_n        (reset_n),
    .test_mode      (test_mode),
    .advance        (advance),
    .threshold      (threshold),
    .share          (share),
    .first_subframe (first_subframe),
    .valid_in       (valid_in),
    .slot_in        (slot_in),
    .above_in       (lane_above_in),
    .tgt_read       (tgt_read),
    .tgt_addr       (tgt_addr),
    .tgt_data       (tgt_data),
    .res_write      (res_write),
    .res_addr       (res_addr),
    .res_data       (res_data),
    .valid_out      (valid_out),
    .slot_out       (slot_out),
    .above_out      (above_out),
    .above_valid    (above_valid),
    .busy           (busy)
  );

  // ---------------------------------------------------------------------------
  // Line error pipeline behind the last lane
  // ---------------------------------------------------------------------------

  logic                  line_write;
  logic [ADDR_WIDTH-1:0] line_write_addr;
  logic [WORD_WIDTH-1:0] line_write_data;
  logic                  line_read;
  logic [ADDR_WIDTH-1:0] line_read_addr;
  logic                  line_busy;
  crake_above_t          line_above_out;

  crake_line_error u_line_error (
    .clk           (clk),
    .reset_n       (reset_n),
    .test_mode     (test_mode),
    .advance       (advance),
    .start         (start),
    .last_pair     (last_pair),
    .above_in      (above_out),
    .above_valid   (above_valid),
    .first_valid   (first_valid),
    .first_top_row (first_top_row),
    .first_pair    (first_pair),
    .above_out     (line_above_out),
    .write         (line_write),
    .write_addr    (line_write_addr),
    .write_data    (line_write_data),
    .read          (line_read),
    .read_addr     (line_read_addr),
    .read_data     (line_read_data),
    .busy          (line_busy)
  );

  // ---------------------------------------------------------------------------
  // Taint of the outputs
  // ---------------------------------------------------------------------------

  logic [63:0] data_taint;
  logic [63:0] control_taint;
  logic [63:0] line_taint;

  taint_get u_data_taint (
    .A ({res_data, 6'b000000, above_out, 16'h0000}),
    .Y (data_taint)
  );

  taint_get u_control_taint (
    .A ({res_write, res_addr, valid_out, slot_out, above_valid, busy, tgt_read, tgt_addr,
         line_write, line_write_addr, line_read, line_read_addr, line_busy, 10'd0}),
    .Y (control_taint)
  );

  taint_get u_line_taint (
    .A ({line_write_data, 32'h00000000}),
    .Y (line_taint)
  );

  // ---------------------------------------------------------------------------
  // Operating conditions
  // ---------------------------------------------------------------------------

  // Functional mode. A pair that does not start a row follows a valid pair
  // in the previous advance (first_order for the first lane, the assertion
  // below for the lanes after it), and ANY_ORDER drops this to show that the
  // proof needs it. ANY_MODE lets test_mode rise, which opens the lane clock
  // gate in stalled cycles, and checks the taint alone. An inner lane takes the error from above for a valid
  // pair only when it is untainted.
  always @(*) begin
`ifndef ANY_MODE
    assume (!test_mode);
`endif
`ifndef ANY_ORDER
    if (advance && valid_in && !slot_in.first_col) begin
      assume (lane.read_valid);
    end
`endif
`ifdef INNER
`ifndef FAULT
    if (advance && lane.read_valid) begin
      assume (!above_taint);
    end
`endif
`endif
  end

  // ---------------------------------------------------------------------------
  // No taint where the rest of the engine uses the outputs
  // ---------------------------------------------------------------------------

  always @(*) begin
    assert (control_taint == '0);
    if (res_write) begin
      assert (data_taint[63:48] == '0);
    end
    if (above_valid) begin
      assert (data_taint[41:16] == '0);
    end
    if (line_write) begin
      assert (line_taint[63:32] == '0);
    end
`ifndef ANY_MODE
    if (advance && valid_out && !slot_out.first_col) begin
      assert (above_valid);
    end
`endif
  end

endmodule
