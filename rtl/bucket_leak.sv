// Leak of one T-STD bucket

module bucket_leak #(
  parameter int WIDTH = 10
) (
  input  logic [WIDTH-1:0] headroom,
  input  logic [7:0]       remainder,
  input  logic             fresh,
  input  logic [15:0]      rate,
  input  logic [WIDTH-1:0] size,
  output logic [WIDTH-1:0] headroom_next,
  output logic [7:0]       remainder_next
);

  logic [8:0]     fraction;
  logic [WIDTH:0] filled;
  logic [WIDTH:0] filled_carry;
  logic [WIDTH:0] leaked;

  // Add the fraction into the remainder, or into zero after a context
  // write. The choice follows the add, because the fresh flag comes late.
  assign fraction       = fresh ? {1'b0, rate[7:0]} : {1'b0, remainder} + {1'b0, rate[7:0]};
  assign remainder_next = fraction[7:0];

  // Add the whole bytes both ways, then take the carry late
  assign filled       = {1'b0, headroom} + (WIDTH + 1)'(rate[15:8]);
  assign filled_carry = {1'b0, headroom} + (WIDTH + 1)'(rate[15:8]) + 1'b1;
  assign leaked       = fraction[8] ? filled_carry : filled;

  // Never fill past the size
  assign headroom_next = (leaked > {1'b0, size}) ? size : leaked[WIDTH-1:0];

endmodule
