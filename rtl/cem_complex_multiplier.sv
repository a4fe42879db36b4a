// ============================================================================
// cem_complex_multiplier.sv : two-stage 16 x 16 complex multiplier
// ============================================================================

module cem_complex_multiplier (
  input  logic        clk,
  input  logic [31:0] coefficient,
  input  logic [31:0] operand,
  output logic [32:0] product_real,
  output logic [32:0] product_imag
);

  // --------------------------------------------------------------------------
  // Stage one: products in carry-save form
  // --------------------------------------------------------------------------

  // The stage ends before any carry-propagate adder, which would take
  // most of a full multiply even for a 16 x 8 split.
  logic [32:0] real_real_sum;
  logic [32:0] real_real_carry;
  logic [32:0] imag_imag_sum;
  logic [32:0] imag_imag_carry;
  logic [32:0] real_imag_sum;
  logic [32:0] real_imag_carry;
  logic [32:0] imag_real_sum;
  logic [32:0] imag_real_carry;

  cem_product_tree u_real_real (
    .multiplicand (coefficient[31:16]),
    .multiplier   (operand[31:16]),
    .sum          (real_real_sum),
    .carry        (real_real_carry)
  );

  cem_product_tree u_imag_imag (
    .multiplicand (coefficient[15:0]),
    .multiplier   (operand[15:0]),
    .sum          (imag_imag_sum),
    .carry        (imag_imag_carry)
  );

  cem_product_tree u_real_imag (
    .multiplicand (coefficient[31:16]),
    .multiplier   (operand[15:0]),
    .sum          (real_imag_sum),
    .carry        (real_imag_carry)
  );

  cem_product_tree u_imag_real (
    .multiplicand (coefficient[15:0]),
    .multiplier   (operand[31:16]),
    .sum          (imag_real_sum),
    .carry        (imag_real_carry)
  );

  logic [32:0] real_real_sum_q;
  logic [32:0] real_real_carry_q;
  logic [32:0] imag_imag_sum_q;
  logic [32:0] imag_imag_carry_q;
  logic [32:0] real_imag_sum_q;
  logic [32:0] real_imag_carry_q;
  logic [32:0] imag_real_sum_q;
  logic [32:0] imag_real_carry_q;

  always_ff @(posedge clk) begin
    real_real_sum_q   <= real_real_sum;
    real_real_carry_q <= real_real_carry;
    imag_imag_sum_q   <= imag_imag_sum;
    imag_imag_carry_q <= imag_imag_carry;
    real_imag_sum_q   <= real_imag_sum;
    real_imag_carry_q <= real_imag_carry;
    imag_real_sum_q   <= imag_real_sum;
    imag_real_carry_q <= imag_real_carry;
  end

  // --------------------------------------------------------------------------
  // Stage two: complex sum
  // --------------------------------------------------------------------------

  // The subtracted product enters as two inverted rows, and its +2 as the
  // free carry bits of both adders.
  logic [32:0] real_partial_sum;
  logic [32:0] real_partial_carry;
  logic [32:0] real_final_sum;
  logic [32:0] real_final_carry;
  logic [32:0] imag_partial_sum;
  logic [32:0] imag_partial_carry;
  logic [32:0] imag_final_sum;
  logic [32:0] imag_final_carry;

  cem_carry_save u_real_partial (
    .first    (real_real_sum_q),
    .second   (real_real_carry_q),
    .third    (~imag_imag_sum_q),
    .carry_in (1'b1),
    .sum      (real_partial_sum),
    .carry    (real_partial_carry)
  );

  cem_carry_save u_real_final (
    .first    (real_partial_sum),
    .second   (real_partial_carry),
    .third    (~imag_imag_carry_q),
    .carry_in (1'b1),
    .sum      (real_final_sum),
    .carry    (real_final_carry)
  );

  cem_carry_save u_imag_partial (
    .first    (real_imag_sum_q),
    .second   (real_imag_carry_q),
    .third    (imag_real_sum_q),
    .carry_in (1'b0),
    .sum      (imag_partial_sum),
    .carry    (imag_partial_carry)
  );

  cem_carry_save u_imag_final (
    .first    (imag_partial_sum),
    .second   (imag_partial_carry),
    .third    (imag_real_carry_q),
    .carry_in (1'b0),
    .sum      (imag_final_sum),
    .carry    (imag_final_carry)
  );

  always_ff @(posedge clk) begin
    product_real <= real_final_sum + real_final_carry;
    product_imag <= imag_final_sum + imag_final_carry;
  end

endmodule
