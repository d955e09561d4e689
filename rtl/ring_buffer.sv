// Ring buffer SRAMs

module ring_buffer
  import tsmux_pkg::*;
(
  input  logic         clk,
  input  logic [1:0]   phase,
  input  logic         wr_valid,
  input  logic [2:0]   wr_sram,
  input  logic [7:0]   wr_addr,
  input  logic [127:0] wr_data,
  output logic         wr_ready,
  input  logic         rd_valid,
  input  logic [2:0]   rd_sram,
  input  logic [7:0]   rd_addr,
  output logic [127:0] rd_data
);

  logic         read_now;
  logic [2:0]   read_sram_q;
  logic [127:0] ram_rdata [RING_SRAMS];

  // Present the packetizer's request only in the first half of its clk_pkt
  // cycle, so that the SRAM output is captured at the very next edge, which
  // is the clk_pkt edge.
  assign read_now = rd_valid & ~phase[0];

  // Let the read go first and hold the write
  assign wr_ready = ~(read_now & (rd_sram == wr_sram));

  for (genvar i = 0; i < RING_SRAMS; i++) begin : gen_ram
    logic       read_hit;
    logic       write_hit;
    logic [7:0] addr;

    assign read_hit  = read_now & (rd_sram == i[2:0]);
    assign write_hit = wr_valid & (wr_sram == i[2:0]) & ~read_hit;
    assign addr      = read_hit ? rd_addr : wr_addr;

    ram_256x128 u_ram (
      .clk   (clk),
      .ce    (read_hit | write_hit),
      .we    (write_hit),
      .addr  (addr),
      .wdata (wr_data),
      .rdata (ram_rdata[i])
    );
  end

  // Remember which SRAM was read
  always_ff @(posedge clk) begin
    if (read_now) begin
      read_sram_q <= rd_sram;
    end
  end

  assign rd_data = ram_rdata[read_sram_q];

  // Leave the clk_eg half of the phase unused
  logic unused_phase;
  assign unused_phase = phase[1];

endmodule
