// Job queue toward the packetizer

module job_queue
  import tsmux_pkg::*;
(
  input  logic       clk,
  input  logic       rst,
  input  logic [1:0] phase,
  input  logic       test_enable,
  input  logic       pkt_in_reset,
  input  logic       reserve,
  output logic       full,
  input  logic       write,
  input  job_t       write_job,
  input  logic       job_accept,
  input  logic       rel_valid,
  output logic       job_valid,
  output job_t       job
);

  localparam int INDEX_BITS   = $clog2(JOB_DEPTH);
  localparam int POINTER_BITS = INDEX_BITS + 1;

  // The ring SRAM and the upper address bits follow from the program, so
  // an entry keeps only the word within the program's ring.
  typedef struct packed {
    logic [5:0]  program_number;
    logic [3:0]  stream;
    logic [12:0] pid;
    logic [7:0]  stream_id;
    logic [3:0]  cc;
    logic        start;
    logic        pcr;
    logic [4:0]  word;
    logic [3:0]  first_byte;
    logic [7:0]  chunk;
    logic        au_end;
  } entry_t;

  logic                    pkt_first;
  logic                    pkt_last;
  logic                    accept_taken;
  logic                    release_taken;
  logic [POINTER_BITS-1:0] reserve_q;
  logic [POINTER_BITS-1:0] issue_q;
  logic [POINTER_BITS-1:0] offer_q;
  logic [POINTER_BITS-1:0] release_q;
  logic [POINTER_BITS-1:0] reserved;
  logic                    offer_ready;
  entry_t                  write_entry;
  entry_t                  entry_q [JOB_DEPTH];
  entry_t                  head;
  logic                    job_valid_q;
  job_t                    job_q;

  assign pkt_first = !phase[0];
  assign pkt_last  = phase[0];

  // Take the packetizer's pulses once, at the start of a clk_pkt cycle
  // A release in the first cycle of a clk_pkt reset was launched before it,
  // for a job whose words ingress frees, so it counts like any other.
  assign accept_taken  = pkt_first && job_accept && job_valid_q && !pkt_in_reset;
  assign release_taken = pkt_first && rel_valid;

  // Move the pointers
  always_ff @(posedge clk) begin
    if (rst) begin
      reserve_q <= '0;
      issue_q   <= '0;
      offer_q   <= '0;
      release_q <= '0;
    end else begin
      if (reserve) begin
        reserve_q <= reserve_q + 1'b1;
      end
      if (write) begin
        issue_q <= issue_q + 1'b1;
      end
      if (release_taken) begin
        release_q <= release_q + 1'b1;
      end
      if (pkt_in_reset) begin
        offer_q <= release_taken ? release_q + 1'b1 : release_q;
      end else if (accept_taken) begin
        offer_q <= offer_q + 1'b1;
      end
    end
  end

  // Count a job from its pick, before its entry is written
  assign reserved = reserve_q - release_q;
  assign full     = reserved[INDEX_BITS];

  // Write the entry
  always_comb begin
    write_entry.program_number = write_job.program_number;
    write_entry.stream         = write_job.stream;
    write_entry.pid            = write_job.pid;
    write_entry.stream_id      = write_job.stream_id;
    write_entry.cc             = write_job.cc;
    write_entry.start          = write_job.start;
    write_entry.pcr            = write_job.pcr;
    write_entry.word           = write_job.ring_addr[4:0];
    write_entry.first_byte     = write_job.first_byte;
    write_entry.chunk          = write_job.chunk;
    write_entry.au_end         = write_job.au_end;
  end

  for (genvar i = 0; i < JOB_DEPTH; i++) begin : g_entry
    logic   entry_clk;
    entry_t entry;

    clock_gate u_entry_gate (
      .clk         (clk),
      .enable      (write && (issue_q[INDEX_BITS-1:0] == INDEX_BITS'(i))),
      .test_enable (test_enable),
      .gclk        (entry_clk)
    );

    always_ff @(posedge entry_clk) begin
      entry <= write_entry;
    end

    assign entry_q[i] = entry;
  end

  // Offer the head
  assign offer_ready = offer_q != issue_q;
  assign head        = entry_q[offer_q[INDEX_BITS-1:0]];

  always_ff @(posedge clk) begin
    if (pkt_last) begin
      job_valid_q <= !rst && !pkt_in_reset && offer_ready;
      if (rst) begin
        job_q <= '0;
      end else if (offer_ready) begin
        job_q.program_number <= head.program_number;
        job_q.stream         <= head.stream;
        job_q.pid            <= head.pid;
        job_q.stream_id      <= head.stream_id;
        job_q.cc             <= head.cc;
        job_q.start          <= head.start;
        job_q.pcr            <= head.pcr;
        job_q.ring_sram      <= head.program_number[2:0];
        job_q.ring_addr      <= {head.program_number[5:3], head.word};
        job_q.first_byte     <= head.first_byte;
        job_q.chunk          <= head.chunk;
        job_q.au_end         <= head.au_end;
      end
    end
  end

  assign job_valid = job_valid_q;
  assign job       = job_q;

  // Launch registers toward clk_pkt change only at its edges
  assert property (@(posedge clk) !pkt_last |=> $stable(job_valid_q) && $stable(job_q));

  // A release always belongs to an offered job
  assert property (@(posedge clk) disable iff (rst) release_taken |-> release_q != offer_q);

  // The scheduler never picks into a full queue
  assert property (@(posedge clk) disable iff (rst) reserve |-> !full);

  logic unused_inputs;
  assign unused_inputs = ^{phase[1], write_job.ring_sram, write_job.ring_addr[7:5]};

endmodule
