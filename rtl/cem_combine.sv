// ============================================================================
// cem_combine.sv : product sum, round half up and saturate
// ============================================================================

module cem_combine (
  input  logic [32:0] product,
  input  logic [32:0] other,
  input  logic [15:0] term,
  input  logic        use_other,
  input  logic        use_term,
  input  logic        negate,
  output logic [15:0] result
);

  // --------------------------------------------------------------------------
  // Addend select
  // --------------------------------------------------------------------------

  // A negated term is added as its complement with 2^15 folded into the
  // rounding constant, which keeps the negation out of the adder path.
  logic [15:0] term_bits;
  logic [33:0] term_shifted;
  logic [33:0] addend;
  logic [33:0] rounding;

  assign term_bits    = negate ? ~term : term;
  assign term_shifted = use_term ? {{3{term_bits[15]}}, term_bits, 15'd0} : 34'd0;
  assign addend       = use_other ? {other[32], other} : term_shifted;
  assign rounding     = negate ? 34'h0_C000 : 34'h0_4000;

  // --------------------------------------------------------------------------
  // Sum and saturate
  // --------------------------------------------------------------------------

  logic [33:0] partial_sum;
  logic [33:0] partial_carry;
  logic [33:0] sum;
  logic        overflow;

  cem_carry_save #(
    .WIDTH (34)
  ) u_adder (
    .first    ({product[32], product}),
    .second   (addend),
    .third    (rounding),
    .carry_in (1'b0),
    .sum      (partial_sum),
    .carry    (partial_carry)
  );

  assign sum      = partial_sum + partial_carry;
  assign overflow = (sum[33:30] != 4'b0000) && (sum[33:30] != 4'b1111);
  assign result   = overflow ? {sum[33], {15{~sum[33]}}} : sum[30:15];

endmodule
