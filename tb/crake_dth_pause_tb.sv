// ---------------------------------------------------------------------------
// crake_dth_pause_tb.sv : source pauses after output holds
// ---------------------------------------------------------------------------
`timescale 1ns/1ps

module crake_dth_pause_tb;

  localparam int  SUBFRAMES        = 6;
  localparam int  COLUMNS          = 1024;
  localparam int  BANDS            = 4;
  localparam int  WORDS            = COLUMNS / 2 * BANDS;
  localparam int  GROUPS           = (WORDS + 7) / 8;
  localparam int  PAUSE_CLOCKS     = 1100;
  localparam int  WAVEFRONT_WORDS  = 19;
  localparam int  MAX_CYCLES       = 120000;
  localparam int  ERROR_LIMIT      = 20;
  localparam real FABRIC_PERIOD_NS = 7.518;

  localparam int HOLD_NONE     = 0;
  localparam int HOLD_RESIDUE  = 1;
  localparam int HOLD_BITPLANE = 2;
  localparam int HOLD_BOTH     = 3;

  // -------------------------------------------------------------------------
  // Device under test
  // -------------------------------------------------------------------------

  logic         clk;
  logic         rst_n;
  logic [127:0] pix_in_data;
  logic         pix_in_cfg;
  logic         pix_in_valid;
  logic         pix_in_ready;
  logic [47:0]  res_out_data;
  logic         res_out_first;
  logic         res_out_valid;
  logic         res_out_ready;
  logic [63:0]  bp_out_data;
  logic         bp_out_first;
  logic         bp_out_valid;
  logic         bp_out_ready;
  logic         fab_clk;
  logic         fab_rst_n;
  logic [255:0] fab_in_data;
  logic [31:0]  fab_in_be;
  logic         fab_in_valid;
  logic [255:0] fab_out_data;
  logic [31:0]  fab_out_be;
  logic         fab_out_valid;
  logic         scan_en;
  logic         test_mode;
  logic [8:0]   scan_in;
  logic [8:0]   scan_out;

  crake_dth dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .pix_in_data   (pix_in_data),
    .pix_in_cfg    (pix_in_cfg),
    .pix_in_valid  (pix_in_valid),
    .pix_in_ready  (pix_in_ready),
    .res_out_data  (res_out_data),
    .res_out_first (res_out_first),
    .res_out_valid (res_out_valid),
    .res_out_ready (res_out_ready),
    .bp_out_data   (bp_out_data),
    .bp_out_first  (bp_out_first),
    .bp_out_valid  (bp_out_valid),
    .bp_out_ready  (bp_out_ready),
    .fab_clk       (fab_clk),
    .fab_rst_n     (fab_rst_n),
    .fab_in_data   (fab_in_data),
    .fab_in_be     (fab_in_be),
    .fab_in_valid  (fab_in_valid),
    .fab_out_data  (fab_out_data),
    .fab_out_be    (fab_out_be),
    .fab_out_valid (fab_out_valid),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // -------------------------------------------------------------------------
  // Plan of each run
  // -------------------------------------------------------------------------

  // One output hold and one source pause in each subframe, both started
  // when the subframe has taken the given number of pixel beats
  string       test_name;
  int unsigned seed;
  real         clk_period;
  int          hold_kind [SUBFRAMES];
  int          hold_start [SUBFRAMES];
  int          hold_clocks [SUBFRAMES];
  int          pause_start [SUBFRAMES];
  int          pause_clocks [SUBFRAMES];

  task automatic plan_subframe(input int index, input int kind, input int hold_at, input int hold_length,
                               input int pause_at, input int pause_length);
    hold_kind[index] = kind;
    hold_start[index] = hold_at;
    hold_clocks[index] = hold_length;
    pause_start[index] = pause_at;
    pause_clocks[index] = pause_length;
  endtask

  // With a residue hold from beat 100, the lanes stop at beat 596, when 510
  // words wait for the collector, and pix_in_ready falls at beat 1,094, when
  // 512 wait for lane 3. A pause from beat P then leaves P - 596 words for
  // lane 0. A bit-plane hold stops the lanes near beat 628.
  task automatic plan_run();
    int kind;
    kind = HOLD_NONE;
    if (test_name == "residue") begin
      kind = HOLD_RESIDUE;
    end else if (test_name == "bitplane") begin
      kind = HOLD_BITPLANE;
    end else if (test_name == "both") begin
      kind = HOLD_BOTH;
    end else if (test_name != "plain") begin
      $display("BENCH FAIL unknown test %s", test_name);
      $finish;
    end
    if (kind == HOLD_NONE) begin
      plan_subframe(0, kind, 0, 0, 20, 1200);
      plan_subframe(1, kind, 0, 0, 300, 1200);
      plan_subframe(2, kind, 0, 0, 511, 1200);
      plan_subframe(3, kind, 0, 0, 512, 1200);
      plan_subframe(4, kind, 0, 0, 1024, 1200);
      plan_subframe(5, kind, 0, 0, 2047, 1200);
    end else begin
      plan_subframe(0, kind, 100, 1600, 1105, 2500);
      plan_subframe(1, kind, 100, 1100, 900, 2200);
      plan_subframe(2, kind, 100, 1100, 640 + int'(seed % 16), 2200);
      plan_subframe(3, kind, 100, 1100, 598 + int'(seed % 4), 2200);
      plan_subframe(4, kind, 100, 1100, 597, 2200);
      plan_subframe(5, kind, 100, 1100, 2047, 2200);
    end
  endtask

  // -------------------------------------------------------------------------
  // Clocks and resets
  // -------------------------------------------------------------------------

  initial begin : clock_dither
    clk = 1'b0;
    if (!$value$plusargs("period_ns=%f", clk_period)) begin
      clk_period = 8.474;
    end
    forever begin
      #(clk_period / 2.0);
      clk = ~clk;
    end
  end

  initial begin : clock_fabric
    fab_clk = 1'b0;
    #(FABRIC_PERIOD_NS / 3.0);
    forever begin
      #(FABRIC_PERIOD_NS / 2.0);
      fab_clk = ~fab_clk;
    end
  end

  initial begin : resets
    rst_n = 1'b0;
    fab_rst_n = 1'b0;
    repeat (8) @(posedge clk);
    #(0.4 * clk_period);
    rst_n = 1'b1;
    fab_rst_n = 1'b1;
  end

  // -------------------------------------------------------------------------
  // Failure reporting
  // -------------------------------------------------------------------------

  int  errors;
  int  cycle;
  bit  finished;

  task automatic fail(input string message);
    errors++;
    $display("BENCH FAIL cycle %0d: %s", cycle, message);
    if (errors >= ERROR_LIMIT) begin
      $display("too many errors, run stopped");
      $display("BENCH FAIL");
      finished = 1;
      $finish;
    end
  endtask

  // -------------------------------------------------------------------------
  // Stimulus and checks
  // -------------------------------------------------------------------------

  function automatic logic [31:0] hash32(input logic [31:0] key);
    logic [31:0] x;
    x = key;
    x = x ^ (x >> 16);
    x = x * 32'h7feb352d;
    x = x ^ (x >> 15);
    x = x * 32'h846ca68b;
    x = x ^ (x >> 16);
    return x;
  endfunction

  function automatic logic [127:0] config_beat();
    logic [127:0] data;
    data = '0;
    data[10:0] = 11'(COLUMNS);
    data[23:16] = 8'(BANDS);
    data[41:32] = 10'd512;
    data[49:48] = 2'd1;
    return data;
  endfunction

  function automatic logic [127:0] pixel_beat(input int subframe, input int index);
    logic [127:0] data;
    for (int lane = 0; lane < 4; lane++) begin
      data[32*lane +: 32] = hash32(32'(seed) * 32'h9e3779b1 + 32'(subframe) * 32'h10000 + 32'(index) * 4 + 32'(lane));
    end
    return data;
  endfunction

  int  subframe;
  int  words;
  bit  running;
  int  residues;
  int  bitplanes;
  int  hold_left;
  int  holding;
  int  pause_left;
  int  paused;
  int  judged;
  bit  input_taken;
  bit  residue_held;
  bit  bitplane_held;
  int  sent_residues;
  int  sent_bitplanes;
  bit  started;
  int  settle;

  initial begin : setup
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "plain";
    end
    if (!$value$plusargs("seed=%d", seed)) begin
      seed = 1;
    end
    $display("test %s seed %0d", test_name, seed);
    plan_run();
    errors = 0;
    cycle = 0;
    finished = 0;
    subframe = 0;
    words = 0;
    running = 0;
    residues = 0;
    bitplanes = 0;
    hold_left = 0;
    holding = HOLD_NONE;
    pause_left = 0;
    paused = 0;
    judged = 0;
    started = 0;
    settle = 0;
    pix_in_valid = 1'b0;
    pix_in_cfg = 1'b0;
    pix_in_data = '0;
    res_out_ready = 1'b0;
    bp_out_ready = 1'b0;
    fab_in_valid = 1'b0;
    fab_in_data = '0;
    fab_in_be = '0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  always @(posedge clk) begin
    if (!finished) begin
      cycle++;

      // Transfers at this edge
      input_taken = started && pix_in_valid && pix_in_ready === 1'b1;
      if (input_taken) begin
        if (pix_in_cfg) begin
          running = 1;
          words = 0;
        end else begin
          words++;
          if (words == WORDS) begin
            running = 0;
            subframe++;
          end
        end
      end
      if (started && res_out_valid === 1'b1 && res_out_ready) begin
        residues++;
      end
      if (started && bp_out_valid === 1'b1 && bp_out_ready) begin
        bitplanes++;
      end

      // Lanes run dry in a pause
      if (running && !input_taken && res_out_ready && bp_out_ready &&
          words > WAVEFRONT_WORDS && words < WORDS) begin
        paused++;
      end else begin
        paused = 0;
      end
      if (paused == PAUSE_CLOCKS) begin
        judged++;
        sent_residues = residues - subframe * WORDS;
        sent_bitplanes = bitplanes - subframe * GROUPS;
        $display("subframe %0d paused after %0d words: %0d residue and %0d bit-plane beats sent",
                 subframe, words, sent_residues, sent_bitplanes);
        if (sent_residues != words - WAVEFRONT_WORDS || sent_bitplanes != (words - WAVEFRONT_WORDS) / 8) begin
          fail($sformatf("source paused for %0d clocks after %0d words: %0d residue and %0d bit-plane beats sent, expected %0d and %0d",
                         PAUSE_CLOCKS, words, sent_residues, sent_bitplanes, words - WAVEFRONT_WORDS,
                         (words - WAVEFRONT_WORDS) / 8));
        end
      end

      // Start of the hold and of the pause
      if (input_taken && !pix_in_cfg && running) begin
        if (hold_kind[subframe] != HOLD_NONE && words == hold_start[subframe]) begin
          hold_left = hold_clocks[subframe];
          holding = hold_kind[subframe];
        end
        if (words == pause_start[subframe]) begin
          pause_left = pause_clocks[subframe];
        end
      end

      // Source
      if (!started) begin
        settle++;
        started = (settle >= 12);
        pix_in_valid <= 1'b0;
      end else if (pause_left > 0) begin
        pause_left--;
        pix_in_valid <= 1'b0;
      end else if (subframe < SUBFRAMES) begin
        if (!pix_in_valid || pix_in_ready === 1'b1) begin
          pix_in_valid <= 1'b1;
          pix_in_cfg <= !running;
          pix_in_data <= running ? pixel_beat(subframe, words) : config_beat();
        end
      end else begin
        pix_in_valid <= 1'b0;
      end

      // Sinks
      residue_held = hold_left > 0 && (holding == HOLD_RESIDUE || holding == HOLD_BOTH);
      bitplane_held = hold_left > 0 && (holding == HOLD_BITPLANE || holding == HOLD_BOTH);
      if (hold_left > 0) begin
        hold_left--;
      end
      res_out_ready <= started && !residue_held;
      bp_out_ready <= started && !bitplane_held;

      // End of run
      if (subframe == SUBFRAMES && residues == SUBFRAMES * WORDS && bitplanes == SUBFRAMES * GROUPS) begin
        if (judged != SUBFRAMES) begin
          fail($sformatf("%0d pauses judged, %0d planned", judged, SUBFRAMES));
        end
        $display("cycles %0d, pauses judged %0d, errors %0d", cycle, judged, errors);
        if (errors == 0) begin
          $display("BENCH PASS");
        end else begin
          $display("BENCH FAIL");
        end
        finished = 1;
        $finish;
      end
      if (cycle > MAX_CYCLES) begin
        fail($sformatf("watchdog: subframe %0d, %0d words, %0d residue and %0d bit-plane beats",
                       subframe, words, residues, bitplanes));
        $display("BENCH FAIL");
        finished = 1;
        $finish;
      end
    end
  end

endmodule
