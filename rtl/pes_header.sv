// PES header words

module pes_header (
  input  logic [7:0]   stream_id,
  input  logic [15:0]  packet_length,
  input  logic         pts_present,
  input  logic         dts_present,
  input  logic [32:0]  pts,
  input  logic [32:0]  dts,
  output logic [255:0] header_words
);

  logic [3:0]   pts_prefix;
  logic [39:0]  pts_field;
  logic [39:0]  dts_field;
  logic [7:0]   flags;
  logic [7:0]   data_length;
  logic [151:0] header_bytes;

  // Lay out PTS and DTS with their marker bits
  assign pts_prefix = dts_present ? 4'b0011 : 4'b0010;
  assign pts_field  = {pts[6:0], 1'b1, pts[14:7], pts[21:15], 1'b1, pts[29:22],
                       pts_prefix, pts[32:30], 1'b1};
  assign dts_field  = {dts[6:0], 1'b1, dts[14:7], dts[21:15], 1'b1, dts[29:22],
                       4'b0001, dts[32:30], 1'b1};

  assign flags       = {pts_present, dts_present, 6'd0};
  assign data_length = dts_present ? 8'd10 : (pts_present ? 8'd5 : 8'd0);

  // Pack header byte k into bits 8k+7..8k
  assign header_bytes = {dts_field, pts_field, data_length, flags, 8'h84,
                         packet_length[7:0], packet_length[15:8], stream_id,
                         8'h01, 8'h00, 8'h00};

  // End the header on the last byte of the second word, where the payload's
  // first ring word follows
  always_comb begin
    if (dts_present) begin
      header_words = {header_bytes, 104'd0};
    end else if (pts_present) begin
      header_words = {header_bytes[111:0], 144'd0};
    end else begin
      header_words = {header_bytes[71:0], 184'd0};
    end
  end

endmodule
