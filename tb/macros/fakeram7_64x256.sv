// Overwrite model of fakeram7_64x256

module fakeram7_64x256 (
  output logic [255:0] rd_out,
  input  logic [5:0] addr_in,
  input  logic          we_in,
  input  logic [255:0] wd_in,
  input  logic          clk,
  input  logic          ce_in
);

  logic [255:0] mem [0:63];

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
