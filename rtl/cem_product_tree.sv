// ============================================================================
// cem_product_tree.sv : signed 16 x 16 product in carry-save form
// ============================================================================

module cem_product_tree (
  input  logic [15:0] multiplicand,
  input  logic [15:0] multiplier,
  output logic [32:0] sum,
  output logic [32:0] carry
);

  // --------------------------------------------------------------------------
  // Baugh-Wooley rows
  // --------------------------------------------------------------------------

  // The sign terms are complemented, and the correction 2^16 - 2^31,
  // taken modulo 2^33, sits in free bits of rows 0 and 15.
  logic [32:0] row [16];

  for (genvar j = 0; j < 15; j++) begin : g_row
    logic [15:0] bits;

    assign bits   = {~(multiplicand[15] & multiplier[j]), multiplicand[14:0] & {15{multiplier[j]}}};
    assign row[j] = (33'(bits) << j) | ((j == 0) ? 33'h0_0001_0000 : 33'h0_0000_0000);
  end

  logic [15:0] sign_bits;

  assign sign_bits = {multiplicand[15] & multiplier[15], ~(multiplicand[14:0] & {15{multiplier[15]}})};
  assign row[15]   = (33'(sign_bits) << 15) | 33'h1_8000_0000;

  // --------------------------------------------------------------------------
  // Reduction, sixteen rows to two
  // --------------------------------------------------------------------------

  logic [32:0] level_sum [14];
  logic [32:0] level_carry [14];

  // Sixteen to eleven
  for (genvar k = 0; k < 5; k++) begin : g_first
    cem_carry_save u_adder (
      .first    (row[3 * k]),
      .second   (row[3 * k + 1]),
      .third    (row[3 * k + 2]),
      .carry_in (1'b0),
      .sum      (level_sum[k]),
      .carry    (level_carry[k])
    );
  end

  // Eleven to eight
  cem_carry_save u_second_0 (
    .first    (level_sum[0]),
    .second   (level_carry[0]),
    .third    (level_sum[1]),
    .carry_in (1'b0),
    .sum      (level_sum[5]),
    .carry    (level_carry[5])
  );

  cem_carry_save u_second_1 (
    .first    (level_carry[1]),
    .second   (level_sum[2]),
    .third    (level_carry[2]),
    .carry_in (1'b0),
    .sum      (level_sum[6]),
    .carry    (level_carry[6])
  );

  cem_carry_save u_second_2 (
    .first    (level_sum[3]),
    .second   (level_carry[3]),
    .third    (level_sum[4]),
    .carry_in (1'b0),
    .sum      (level_sum[7]),
    .carry    (level_carry[7])
  );

  // Eight to six
  cem_carry_save u_third_0 (
    .first    (level_carry[4]),
    .second   (row[15]),
    .third    (level_sum[5]),
    .carry_in (1'b0),
    .sum      (level_sum[8]),
    .carry    (level_carry[8])
  );

  cem_carry_save u_third_1 (
    .first    (level_carry[5]),
    .second   (level_sum[6]),
    .third    (level_carry[6]),
    .carry_in (1'b0),
    .sum      (level_sum[9]),
    .carry    (level_carry[9])
  );

  // Six to four
  cem_carry_save u_fourth_0 (
    .first    (level_sum[7]),
    .second   (level_carry[7]),
    .third    (level_sum[8]),
    .carry_in (1'b0),
    .sum      (level_sum[10]),
    .carry    (level_carry[10])
  );

  cem_carry_save u_fourth_1 (
    .first    (level_carry[8]),
    .second   (level_sum[9]),
    .third    (level_carry[9]),
    .carry_in (1'b0),
    .sum      (level_sum[11]),
    .carry    (level_carry[11])
  );

  // Four to three
  cem_carry_save u_fifth (
    .first    (level_sum[10]),
    .second   (level_carry[10]),
    .third    (level_sum[11]),
    .carry_in (1'b0),
    .sum      (level_sum[12]),
    .carry    (level_carry[12])
  );

  // Three to two
  cem_carry_save u_sixth (
    .first    (level_sum[12]),
    .second   (level_carry[12]),
    .third    (level_carry[11]),
    .carry_in (1'b0),
    .sum      (level_sum[13]),
    .carry    (level_carry[13])
  );

  assign sum   = level_sum[13];
  assign carry = level_carry[13];

endmodule
