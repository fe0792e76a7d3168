// ---------------------------------------------------------------------------
// crake_quantizer_pair.sv : two chained pixel quantizations per clock
// ---------------------------------------------------------------------------

module crake_quantizer_pair
  import crake_pkg::*;
(
  input  logic         clk,
  input  crake_share_t share,
  input  logic         next_first_col,
  input  crake_base_t  even_base,
  input  crake_base_t  odd_base,
  output crake_pixel_t even_pixel,
  output crake_pixel_t odd_pixel
);

  localparam int TREE_WIDTH = BASE_WIDTH + 1;
  localparam int TABLE_SIZE = 256;

  typedef logic [TREE_WIDTH-1:0] tree_t;
  typedef logic [LEFT_WIDTH-1:0] part_t;

  typedef struct packed {
    tree_t sum;
    tree_t carry;
  } redundant_t;

  typedef struct packed {
    part_t sum;
    part_t carry;
  } part_pair_t;

  // The left error is sum + carry + low - LEFT_BIAS. The first two come from
  // the upper bits of the previous pixel's sum, the last from a table of its
  // low bits.
  typedef struct packed {
    part_t sum;
    part_t carry;
    part_t low;
  } left_t;

  localparam left_t LEFT_ZERO = {part_t'(LEFT_BIAS), part_t'(0), part_t'(0)};

  // ---------------------------------------------------------------------------
  // Arithmetic helpers
  // ---------------------------------------------------------------------------

  function automatic redundant_t compress(input tree_t a, input tree_t b, input tree_t c);
    redundant_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {(a[TREE_WIDTH-2:0] & b[TREE_WIDTH-2:0]) | (a[TREE_WIDTH-2:0] & c[TREE_WIDTH-2:0]) | (b[TREE_WIDTH-2:0] & c[TREE_WIDTH-2:0]), 1'b0};
    return result;
  endfunction

  function automatic part_pair_t compress_part(input part_t a, input part_t b, input part_t c);
    part_pair_t result;
    result.sum   = a ^ b ^ c;
    result.carry = {(a[LEFT_WIDTH-2:0] & b[LEFT_WIDTH-2:0]) | (a[LEFT_WIDTH-2:0] & c[LEFT_WIDTH-2:0]) | (b[LEFT_WIDTH-2:0] & c[LEFT_WIDTH-2:0]), 1'b0};
    return result;
  endfunction

  function automatic part_pair_t reduce_four(input part_t a, input part_t b, input part_t c, input part_t d);
    part_pair_t first;
    first = compress_part(a, b, c);
    return compress_part(d, first.carry, first.sum);
  endfunction

  // The left error's pair comes first, so its terms are shared by the four
  // sums of a pixel, and its low vector last, since it arrives last.
  function automatic redundant_t add_left(input logic [BASE_WIDTH-1:0] base, input left_t left);
    redundant_t partial;
    partial = compress(tree_t'(left.sum), tree_t'(left.carry), tree_t'(base));
    return compress(partial.sum, partial.carry, tree_t'(left.low));
  endfunction

  // Top bit of a redundant sum, the only bit a compare needs: the carry out
  // of the lower bits from a Sklansky prefix. The sum stays below twice the
  // top bit, so at most one of the three terms is set.
  function automatic logic top_bit(input redundant_t operand);
    tree_t      group_p;
    tree_t      group_g;
    logic [3:0] partner;
    group_p = operand.sum ^ operand.carry;
    group_g = operand.sum & operand.carry;
    for (int level = 0; level < 4; level++) begin
      for (int i = 0; i < TREE_WIDTH - 1; i++) begin
        if (((i >> level) & 1) == 1) begin
          partner    = 4'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          group_g[i] = group_g[i] | (group_p[i] & group_g[partner]);
          group_p[i] = group_p[i] & group_p[partner];
        end
      end
    end
    return operand.sum[TREE_WIDTH-1] | operand.carry[TREE_WIDTH-1] | group_g[TREE_WIDTH-2];
  endfunction

  typedef struct packed {
    logic [7:0] carry;
    logic [6:0] sum;
  } low_sum_t;

  // Carries into bits 0 to 7 of the sum of two seven-bit vectors. Both
  // carry-ins share one prefix.
  function automatic logic [7:0] carries_seven(input logic [6:0] a, input logic [6:0] b, input logic carry_in);
    logic [6:0] group_p;
    logic [6:0] group_g;
    logic [2:0] partner;
    group_p = a ^ b;
    group_g = a & b;
    for (int level = 0; level < 3; level++) begin
      for (int i = 0; i < 7; i++) begin
        if (((i >> level) & 1) == 1) begin
          partner    = 3'(((i >> (level + 1)) << (level + 1)) + (1 << level) - 1);
          group_g[i] = group_g[i] | (group_p[i] & group_g[partner]);
          group_p[i] = group_p[i] & group_p[partner];
        end
      end
    end
    return {group_g | (group_p & {7{carry_in}}), carry_in};
  endfunction

  function automatic low_sum_t low_sums(input redundant_t total, input logic carry_in);
    low_sum_t result;
    result.carry = carries_seven(total.sum[6:0], total.carry[6:0], carry_in);
    result.sum   = total.sum[6:0] ^ total.carry[6:0] ^ result.carry[6:0];
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // Left error forms
  // ---------------------------------------------------------------------------

  // With E = v + SUM_BIAS split at bit s into upper part U and low part m,
  // dR is k*U + floor(7*m/16) plus a constant, for the decision 0 sum and,
  // with a carry into the low part, for the decision 1 sum:
  //   share 0, and the limited residue of share 1/4 and 1/2: s = 4, k = 7
  //   share 1/2: s = 6, k = 14
  //   share 1/4: s = 7, k = 42
  // k*U is a carry-save pair of shifted copies of the upper bits. The low
  // vector holds k times the carry out of the low part, floor(7*m/16) and
  // every constant, from a table.
  typedef logic [TABLE_SIZE*LEFT_WIDTH-1:0] low_table_t;

  function automatic low_table_t low_table(
    input int multiplier,
    input int split,
    input int complement,
    input int decision,
    input int offset
  );
    low_table_t table_value;
    int         upper_bias;
    part_t      entry;
    upper_bias = multiplier * ((SUM_BIAS + 1024 * decision) >> split);
    for (int index = 0; index < TABLE_SIZE; index++) begin
      entry = part_t'(multiplier * (index >> split) + 7 * (index % (1 << split)) / 16 + LEFT_BIAS - complement - upper_bias + offset);
      if (index >= (2 << split)) begin
        entry = '0;
      end
      table_value[index*LEFT_WIDTH +: LEFT_WIDTH] = entry;
    end
    return table_value;
  endfunction

  // The copies 8x + ~x (11 bits) and 16x + 2*~x (9 bits) carry 2047 and
  // 1022 each. A residue held at -32 adds 448, one held at 31 takes 434.
  localparam low_table_t SEVEN_OFF    = low_table(7, 4, 4094, 0, 0);
  localparam low_table_t SEVEN_ON     = low_table(7, 4, 4094, 1, 0);
  localparam low_table_t SEVEN_LOW    = low_table(7, 4, 4094, 0, 448);
  localparam low_table_t SEVEN_HIGH   = low_table(7, 4, 4094, 1, -434);
  localparam low_table_t HALF_OFF     = low_table(14, 6, 2044, 0, 0);
  localparam low_table_t HALF_ON      = low_table(14, 6, 2044, 1, 0);
  localparam low_table_t QUARTER_OFF  = low_table(42, 7, 0, 0, 0);
  localparam low_table_t QUARTER_ON   = low_table(42, 7, 0, 1, 0);

  // Share 0 with the spatial error held at -4096 or 4095
  localparam part_t LIMIT_LOW  = part_t'(LEFT_BIAS - 1792);
  localparam part_t LIMIT_HIGH = part_t'(LEFT_BIAS + 1791);

  function automatic part_pair_t upper_seven(input redundant_t total);
    return reduce_four({total.sum[14:4], 3'b000},
                       {3'b000, ~total.sum[14:4]},
                       {total.carry[14:4], 3'b000},
                       {3'b000, ~total.carry[14:4]});
  endfunction

  function automatic part_pair_t upper_half(input redundant_t total);
    return reduce_four({1'b0, total.sum[14:6], 4'b0000},
                       {4'b0000, ~total.sum[14:6], 1'b0},
                       {1'b0, total.carry[14:6], 4'b0000},
                       {4'b0000, ~total.carry[14:6], 1'b0});
  endfunction

  function automatic part_pair_t upper_quarter(input redundant_t total);
    part_pair_t sum_copies;
    part_pair_t carry_copies;
    sum_copies   = compress_part({1'b0, total.sum[14:7], 5'b00000},
                                 {3'b000, total.sum[14:7], 3'b000},
                                 {5'b00000, total.sum[14:7], 1'b0});
    carry_copies = compress_part({1'b0, total.carry[14:7], 5'b00000},
                                 {3'b000, total.carry[14:7], 3'b000},
                                 {5'b00000, total.carry[14:7], 1'b0});
    return reduce_four(sum_copies.sum, sum_copies.carry, carry_copies.sum, carry_copies.carry);
  endfunction

  function automatic part_t lookup(input low_table_t table_value, input logic [7:0] index);
    return table_value[index*LEFT_WIDTH +: LEFT_WIDTH];
  endfunction

  typedef struct packed {
    part_pair_t seven;
    part_pair_t half;
    part_pair_t quarter;
  } upper_t;

  // Forms of the left error for one decision: 7/16 (share 0), 14 (share
  // 1/2), 42 (share 1/4), and 7/16 with the residue held at its limit. With
  // share 0 at a limit the left error is a constant.
  typedef struct packed {
    left_t seven;
    left_t half;
    left_t quarter;
    left_t held;
  } forms_t;

  typedef logic [4:0] weights_t;

  function automatic forms_t forms_of(input upper_t upper, input low_sum_t low, input logic decision);
    forms_t result;
    result.seven.sum     = upper.seven.sum;
    result.seven.carry   = upper.seven.carry;
    result.seven.low     = lookup(decision ? SEVEN_ON : SEVEN_OFF, {3'b000, low.carry[4], low.sum[3:0]});
    result.half.sum      = upper.half.sum;
    result.half.carry    = upper.half.carry;
    result.half.low      = lookup(decision ? HALF_ON : HALF_OFF, {1'b0, low.carry[6], low.sum[5:0]});
    result.quarter.sum   = upper.quarter.sum;
    result.quarter.carry = upper.quarter.carry;
    result.quarter.low   = lookup(decision ? QUARTER_ON : QUARTER_OFF, {low.carry[7], low.sum[6:0]});
    result.held.sum      = upper.seven.sum;
    result.held.carry    = upper.seven.carry;
    result.held.low      = lookup(decision ? SEVEN_HIGH : SEVEN_LOW, {3'b000, low.carry[4], low.sum[3:0]});
    return result;
  endfunction

  // One-hot choice of the form: seven, half, quarter, held, constant
  function automatic weights_t weights_of(input crake_share_t mode, input logic limit);
    weights_t result;
    result[0] = (mode == SHARE_NONE) & ~limit;
    result[1] = (mode == SHARE_HALF) & ~limit;
    result[2] = (mode == SHARE_QUARTER) & ~limit;
    result[3] = (mode != SHARE_NONE) & limit;
    result[4] = (mode == SHARE_NONE) & limit;
    return result;
  endfunction

  // The selects are and-or terms, so a late select costs one gate level.
  function automatic left_t pick(input forms_t forms, input weights_t weights, input logic decision);
    left_t result;
    result       = ({3*LEFT_WIDTH{weights[0]}} & forms.seven)
                 | ({3*LEFT_WIDTH{weights[1]}} & forms.half)
                 | ({3*LEFT_WIDTH{weights[2]}} & forms.quarter)
                 | ({3*LEFT_WIDTH{weights[3]}} & forms.held);
    result.low   = result.low | ({LEFT_WIDTH{weights[4]}} & (decision ? LIMIT_HIGH : LIMIT_LOW));
    return result;
  endfunction

  // ---------------------------------------------------------------------------
  // One pixel
  // ---------------------------------------------------------------------------

  typedef struct packed {
    logic       decision;
    redundant_t total;
    low_sum_t   low_off;
    low_sum_t   low_on;
    logic       low_limited;
    logic       high_limited;
    forms_t     forms_off;
    forms_t     forms_on;
    weights_t   weights_off;
    weights_t   weights_on;
  } outcome_t;

  // The next left error is worked out for both decisions, which select it
  // together with the limit compares at the end. The compares have trees of
  // their own, which keeps their load off the sum.
  function automatic outcome_t quantize(input crake_base_t base, input left_t left, input crake_share_t mode);
    redundant_t total;
    logic       low_limited;
    logic       high_limited;
    upper_t     upper;
    low_sum_t   low_off;
    low_sum_t   low_on;
    outcome_t   result;

    // sum and compares
    total           = add_left(base.sum, left);
    result.decision = top_bit(add_left(base.margin, left));
    result.total    = total;

    // next left error
    upper.seven        = upper_seven(total);
    upper.half         = upper_half(total);
    upper.quarter      = upper_quarter(total);
    low_off            = low_sums(total, 1'b0);
    low_on             = low_sums(total, 1'b1);
    low_limited        = ~top_bit(add_left(base.low, left));
    high_limited       = top_bit(add_left(base.high, left));
    result.forms_off    = forms_of(upper, low_off, 1'b0);
    result.forms_on     = forms_of(upper, low_on, 1'b1);
    result.weights_off  = weights_of(mode, low_limited);
    result.weights_on   = weights_of(mode, high_limited);
    result.low_off      = low_off;
    result.low_on       = low_on;
    result.low_limited  = low_limited;
    result.high_limited = high_limited;
    return result;
  endfunction

  // Residue and error for one decision. The upper bits of the sum are added
  // for both carries out of the low bits, and the share and the limit are
  // applied to both, so only the carry and the low bits come last.
  // LOWER takes 1024 off the upper bits, the low part of the decision 1
  // already has the +1.
  localparam logic [6:0] LOWER = 7'h78;

  function automatic crake_pixel_t resolve(
    input redundant_t   total,
    input low_sum_t     low,
    input logic         limited,
    input logic         decision,
    input crake_share_t mode
  );
    logic [6:0]           upper_sum;
    logic [6:0]           upper_carry;
    logic [6:0]           upper_zero;
    logic [6:0]           upper_one;
    logic [5:0]           residue_zero;
    logic [5:0]           residue_one;
    logic [SUM_WIDTH-1:0] limit;
    logic                 held;
    crake_pixel_t         pixel;

    // upper bits for both carries, v or v - 1023
    upper_sum   = total.sum[13:7];
    upper_carry = total.carry[13:7];
    if (decision) begin
      upper_sum   = total.sum[13:7] ^ total.carry[13:7] ^ LOWER;
      upper_carry = {(total.sum[12:7] & total.carry[12:7]) | ((total.sum[12:7] | total.carry[12:7]) & LOWER[5:0]), 1'b0};
    end
    upper_zero = upper_sum ^ upper_carry ^ 7'(carries_seven(upper_sum, upper_carry, 1'b0));
    upper_one  = upper_sum ^ upper_carry ^ 7'(carries_seven(upper_sum, upper_carry, 1'b1));

    // residue from the upper bits, limits
    case (mode)
      SHARE_QUARTER: begin
        residue_zero = upper_zero[5:0];
        residue_one  = upper_one[5:0];
      end
      SHARE_HALF: begin
        residue_zero = {upper_zero[4:0], 1'b0};
        residue_one  = {upper_one[4:0], 1'b0};
      end
      default: begin
        residue_zero = '0;
        residue_one  = '0;
      end
    endcase
    held  = limited & (mode != SHARE_NONE);
    limit = decision ? 14'sd4095 : -14'sd4096;
    if (held) begin
      residue_zero = decision ? 6'b011111 : 6'b100000;
      residue_one  = residue_zero;
    end
    if (limited && mode == SHARE_NONE) begin
      upper_zero = limit[13:7];
      upper_one  = limit[13:7];
    end

    // carry and low bits
    pixel.decision = decision;
    pixel.error    = {low.carry[7] ? upper_one : upper_zero, (limited && mode == SHARE_NONE) ? limit[6:0] : low.sum};
    pixel.residue  = (low.carry[7] ? residue_one : residue_zero) | {5'b00000, (mode == SHARE_HALF) & ~held & low.sum[6]};
    return pixel;
  endfunction

  // ---------------------------------------------------------------------------
  // Pair
  // ---------------------------------------------------------------------------

  // A decision needs no more than a carry out, so it is ready well before
  // the left error it selects, and the odd pixel waits for the even one.
  left_t    left;
  outcome_t even;
  left_t    even_left;
  outcome_t odd;
  left_t    next_left;

  assign even      = quantize(even_base, left, share);
  assign even_left = even.decision ? pick(even.forms_on, even.weights_on, 1'b1) : pick(even.forms_off, even.weights_off, 1'b0);
  assign odd       = quantize(odd_base, even_left, share);

  // Column 0 has no left neighbour. The loop copy is cleared one pair ahead,
  // so the clear is off the path into the even pixel.
  assign next_left = pick(odd.forms_off, odd.weights_off & {5{~next_first_col & ~odd.decision}}, 1'b0)
                   | pick(odd.forms_on, odd.weights_on & {5{~next_first_col & odd.decision}}, 1'b1)
                   | ({3*LEFT_WIDTH{next_first_col}} & LEFT_ZERO);

  // ---------------------------------------------------------------------------
  // Registers
  // ---------------------------------------------------------------------------

  // The odd pixel is registered for both of its decisions and selected after
  // the register, so its decision loads only the loop state in time.
  crake_pixel_t odd_off;
  crake_pixel_t odd_on;
  logic         odd_decision;

  always_ff @(posedge clk) begin
    left         <= next_left;
    even_pixel   <= even.decision ? resolve(even.total, even.low_on, even.high_limited, 1'b1, share)
                                  : resolve(even.total, even.low_off, even.low_limited, 1'b0, share);
    odd_off      <= resolve(odd.total, odd.low_off, odd.low_limited, 1'b0, share);
    odd_on       <= resolve(odd.total, odd.low_on, odd.high_limited, 1'b1, share);
    odd_decision <= odd.decision;
  end

  assign odd_pixel = odd_decision ? odd_on : odd_off;

endmodule
