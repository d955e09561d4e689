// System time counter

module stc_counter (
  input  logic        clk,
  input  logic        rst,
  output logic [63:0] gray,
  output logic        valid
);

  logic        rst_delayed_q;
  logic        clear;
  logic [63:0] count_q;
  logic [63:0] count_next;
  logic [63:0] gray_q;
  logic        valid_q;

  // Delay the clear by one cycle so that the valid bit falls before the count jumps
  always_ff @(posedge clk) begin
    rst_delayed_q <= rst;
  end

  assign clear = rst & rst_delayed_q;

  // Count ticks
  assign count_next = clear ? 64'd0 : count_q + 64'd1;

  always_ff @(posedge clk) begin
    count_q <= count_next;
  end

  // Register the Gray code of the same count
  always_ff @(posedge clk) begin
    gray_q <= count_next ^ (count_next >> 1);
  end

  // Valid from one cycle after the restart
  always_ff @(posedge clk) begin
    valid_q <= ~rst & ~rst_delayed_q;
  end

  assign gray  = gray_q;
  assign valid = valid_q;

endmodule
