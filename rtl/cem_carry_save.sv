// ============================================================================
// cem_carry_save.sv : three-to-two carry-save adder row
// ============================================================================

module cem_carry_save #(
  parameter int WIDTH = 33
) (
  input  logic [WIDTH-1:0] first,
  input  logic [WIDTH-1:0] second,
  input  logic [WIDTH-1:0] third,
  input  logic             carry_in,
  output logic [WIDTH-1:0] sum,
  output logic [WIDTH-1:0] carry
);

  // The top majority bit would fall outside the row and is not formed
  logic [WIDTH-2:0] low_first;
  logic [WIDTH-2:0] low_second;
  logic [WIDTH-2:0] low_third;
  logic [WIDTH-2:0] majority;

  assign low_first  = first[WIDTH-2:0];
  assign low_second = second[WIDTH-2:0];
  assign low_third  = third[WIDTH-2:0];

  assign sum      = first ^ second ^ third;
  assign majority = (low_first & low_second) | (low_first & low_third) | (low_second & low_third);

  // Bit 0 of the carry row is free and takes a late +1
  assign carry = {majority, carry_in};

endmodule
