// Overwrite model of fakeram_256x128

module fakeram_256x128 (
  output logic [127:0] rd_out,
  input  logic [7:0] addr_in,
  input  logic          we_in,
  input  logic [127:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [127:0] mem [0:255];

  // Write replaces the word; the output shows the old word after an enabled
  // edge and is unknown after an idle one, as the kit's model does. The
  // output changes a clock-to-output delay after the edge, so that a register
  // of a divided clock whose edge coincides with this one still takes the old
  // word, as it does in silicon.
  always @(posedge clk) begin
    if (ce_in) begin
      if (we_in) begin
        mem[addr_in] <= wd_in;
      end
      rd_out <= #(200ps) mem[addr_in];
    end else begin
      rd_out <= #(200ps) 'x;
    end
  end

endmodule
