// Reset synchronizer

module reset_sync #(
  parameter int COPIES = 1
) (
  input  logic              clk,
  input  logic              rst_n_in,
  output logic [COPIES-1:0] rst
);

  logic rst_n_sync;
  logic [COPIES-1:0] rst_q;

  synchronizer #(.WIDTH(1)) u_sync (
    .clk (clk),
    .d   (rst_n_in),
    .q   (rst_n_sync)
  );

  // Give every copy the same stage so that all assert and release on one edge
  always_ff @(posedge clk) begin
    rst_q <= {COPIES{~rst_n_sync}};
  end

  assign rst = rst_q;

endmodule
