// Staging SRAM

module ram_256x64 (
  input  logic        clk,
  input  logic        ce,
  input  logic        we,
  input  logic [7:0]  addr,
  input  logic [63:0] wdata,
  output logic [63:0] rdata
);

  logic macro_clk;

  // Clock the macro only on an access
  // The macro's timing view charges clock power on every edge, whatever the
  // chip enable, so an idle macro's clock is stopped here. Between accesses
  // the output keeps its last word instead of going unknown, and every reader
  // takes it only in the cycle after an access. The test enable stays low,
  // because no scan flop is clocked behind the gate.
  clock_gate u_gate (
    .clk         (clk),
    .enable      (ce),
    .test_enable (1'b0),
    .gclk        (macro_clk)
  );

  fakeram_256x64 u_macro (
    .clk     (macro_clk),
    .ce_in   (ce),
    .we_in   (we),
    .addr_in (addr),
    .wd_in   (wdata),
    .rd_out  (rdata)
  );

endmodule
