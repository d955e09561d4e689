// PCR time base and departure prediction

module pcr_stamper
  import tsmux_pkg::*;
#(
  parameter int NUM_PROGRAMS = PROGRAMS_DEFAULT
) (
  input  logic        clk,
  input  logic        rst,
  input  logic [63:0] stc_gray,
  input  logic        stc_valid,
  input  logic        offset_valid,
  input  logic [63:0] offset_value,
  output logic [32:0] pcr_base,
  output logic [8:0]  pcr_ext,
  output logic        pcr_valid,
  output logic [NUM_PROGRAMS-1:0] pcr_discontinuity,
  input  logic        pcr_sent,
  input  logic [5:0]  pcr_sent_program,
  output logic        time_base_valid
);

  // Nominal clock periods
  localparam int STC_PERIOD_PS = 37037;
  localparam int PKT_PERIOD_PS = 2500;

  // PCR extension range
  localparam logic [8:0] EXT_LAST    = 9'd299;
  localparam logic [9:0] EXT_MODULUS = 10'd300;

  // Departure prediction, in clk_pkt cycles. Edge 0 is the clk_pkt edge at
  // which the first synchronizer stage takes the new Gray value.
  //   edge 1  second synchronizer stage
  //   edge 2  byte prefix register
  //   edge 3  binary count register, tick seen in the cycle that follows
  //   edge 4  mirror advances and the tick age restarts at 0
  // With the tick age at m, the output register loads at edge 5 + m and holds
  // the PCR during the staging mux cycle that ends at edge 6 + m. The egress
  // captures beat 0 at that edge, loads it into the port register one clk_eg
  // cycle later and the encapsulator takes it one clk_eg cycle after that,
  // so beat 0 departs at edge 10 + m.
  localparam int TICK_TO_MIRROR_CYCLES   = 4;
  localparam int OUTPUT_CYCLES           = 1;
  localparam int MUX_CYCLES              = 1;
  localparam int MUX_TO_DEPARTURE_CYCLES = 4;

  // The tick reaches edge 0 between 0 and 5 ns after the clk_stc edge (up to
  // 2.5 ns of wire and bit spread, then up to one clk_pkt cycle to the next
  // edge), so the prediction assumes the middle of that window, one cycle.
  localparam int ARRIVAL_CENTRE_CYCLES = 1;

  localparam int LEAD_CYCLES = TICK_TO_MIRROR_CYCLES + OUTPUT_CYCLES + MUX_CYCLES
                             + MUX_TO_DEPARTURE_CYCLES + ARRIVAL_CENTRE_CYCLES;

  // The next tick falls before departure once (age + LEAD_CYCLES) cycles
  // reach one clk_stc period: 4 with the periods above.
  localparam int AGE_THRESHOLD = (STC_PERIOD_PS + PKT_PERIOD_PS - 1) / PKT_PERIOD_PS
                               - LEAD_CYCLES;
  localparam logic [3:0] AGE_LIMIT = 4'd15;

  // Reload sequence
  localparam int DIVIDE_STEPS = 33;

  typedef enum logic [2:0] {
    RELOAD_IDLE,
    RELOAD_WAIT_TICK,
    RELOAD_ADD_HIGH,
    RELOAD_DIVIDE,
    RELOAD_LOAD,
    RELOAD_CATCH_UP
  } reload_state_t;

  logic [63:0]   sync_gray;
  logic          sync_valid;
  logic [63:0]   prefix;
  logic [63:0]   prefix_q;
  logic          prefix_valid_q;
  logic [63:0]   binary;
  logic [63:0]   count_q;
  logic          count_valid_q;
  logic          previous_lsb_q;
  logic          previous_valid_q;
  logic          tick;
  logic          valid_fall;
  logic [3:0]    tick_age_q;

  reload_state_t state_q;
  logic [65:0]   dividend_q;
  logic          carry_q;
  logic [8:0]    remainder_q;
  logic [5:0]    step_q;
  logic [2:0]    pending_q;
  logic [2:0]    pending_next;
  logic          advance;
  logic          reload_done;

  logic [9:0]    trial_high;
  logic          quotient_high;
  logic [8:0]    rest_high;
  logic [9:0]    trial_low;
  logic          quotient_low;
  logic [8:0]    rest_low;
  logic [32:0]   sum_low;
  logic [33:0]   sum_high;

  logic [32:0]   mirror_base_q;
  logic [8:0]    mirror_ext_q;
  logic [32:0]   plus_base_q;
  logic [8:0]    plus_ext_q;
  logic          plus_wraps;

  logic          base_valid_q;
  logic [NUM_PROGRAMS-1:0] discontinuity_q;
  logic [32:0]   pcr_base_q;
  logic [8:0]    pcr_ext_q;
  logic          pcr_valid_q;

  synchronizer #(.WIDTH(65)) u_sync (
    .clk (clk),
    .d   ({stc_valid, stc_gray}),
    .q   ({sync_valid, sync_gray})
  );

  // Prefix XOR within each byte
  always_comb begin
    for (int group = 0; group < 8; group++) begin
      prefix[8*group+7] = sync_gray[8*group+7];
      for (int position = 6; position >= 0; position--) begin
        prefix[8*group+position] = prefix[8*group+position+1] ^ sync_gray[8*group+position];
      end
    end
  end

  always_ff @(posedge clk) begin
    prefix_q       <= prefix;
    prefix_valid_q <= sync_valid;
  end

  // Fold in the parity of the higher bytes
  always_comb begin
    logic upper;
    upper = 1'b0;
    for (int group = 7; group >= 0; group--) begin
      for (int position = 0; position < 8; position++) begin
        binary[8*group+position] = prefix_q[8*group+position] ^ upper;
      end
      upper = upper ^ prefix_q[8*group];
    end
  end

  always_ff @(posedge clk) begin
    count_q       <= binary;
    count_valid_q <= prefix_valid_q;
  end

  // Detect ticks
  // The count moves by one a tick, so its lowest bit toggles on every tick.
  always_ff @(posedge clk) begin
    previous_lsb_q   <= count_q[0];
    previous_valid_q <= count_valid_q;
  end

  assign tick       = count_valid_q & previous_valid_q & (count_q[0] ^ previous_lsb_q);
  assign valid_fall = previous_valid_q & ~count_valid_q;

  // Age of the last tick
  always_ff @(posedge clk) begin
    if (rst) begin
      tick_age_q <= AGE_LIMIT;
    end else if (tick) begin
      tick_age_q <= 4'd0;
    end else if (tick_age_q != AGE_LIMIT) begin
      tick_age_q <= tick_age_q + 4'd1;
    end
  end

  // Divide by 300, two quotient bits a cycle
  assign trial_high    = {remainder_q, dividend_q[65]};
  assign quotient_high = (trial_high >= EXT_MODULUS);
  assign rest_high     = quotient_high ? 9'(trial_high - EXT_MODULUS) : trial_high[8:0];
  assign trial_low     = {rest_high, dividend_q[64]};
  assign quotient_low  = (trial_low >= EXT_MODULUS);
  assign rest_low      = quotient_low ? 9'(trial_low - EXT_MODULUS) : trial_low[8:0];

  // Add the count in two halves
  assign sum_low  = {1'b0, dividend_q[31:0]} + {1'b0, count_q[31:0]};
  assign sum_high = {2'b00, dividend_q[63:32]} + {2'b00, count_q[63:32]} + {33'd0, carry_q};

  // Reload sequence
  // The add starts on a tick, because the next tick is at least 14 cycles
  // away and the count must not move between the two halves.
  always_ff @(posedge clk) begin
    if (rst) begin
      state_q <= RELOAD_IDLE;
    end else if (offset_valid) begin
      state_q <= RELOAD_WAIT_TICK;
    end else if (valid_fall) begin
      state_q <= RELOAD_IDLE;
    end else begin
      case (state_q)
        RELOAD_WAIT_TICK: begin
          if (tick) begin
            state_q <= RELOAD_ADD_HIGH;
          end
        end
        RELOAD_ADD_HIGH: begin
          state_q <= RELOAD_DIVIDE;
        end
        RELOAD_DIVIDE: begin
          if (step_q == 6'(DIVIDE_STEPS - 1)) begin
            state_q <= RELOAD_LOAD;
          end
        end
        RELOAD_LOAD: begin
          state_q <= RELOAD_CATCH_UP;
        end
        RELOAD_CATCH_UP: begin
          if (pending_next == 3'd0) begin
            state_q <= RELOAD_IDLE;
          end
        end
        default: begin
          state_q <= RELOAD_IDLE;
        end
      endcase
    end
  end

  assign reload_done = ~offset_valid & ~valid_fall & (state_q == RELOAD_CATCH_UP)
                     & (pending_next == 3'd0);

  // Dividend and quotient
  always_ff @(posedge clk) begin
    if (offset_valid) begin
      dividend_q <= {2'b00, offset_value};
    end else begin
      case (state_q)
        RELOAD_WAIT_TICK: begin
          if (tick) begin
            dividend_q[31:0] <= sum_low[31:0];
            carry_q          <= sum_low[32];
          end
        end
        RELOAD_ADD_HIGH: begin
          dividend_q[65:32] <= sum_high;
          remainder_q       <= 9'd0;
          step_q            <= 6'd0;
        end
        RELOAD_DIVIDE: begin
          dividend_q  <= {dividend_q[63:0], quotient_high, quotient_low};
          remainder_q <= rest_low;
          step_q      <= step_q + 6'd1;
        end
        default: begin
        end
      endcase
    end
  end

  // Ticks not yet applied to the mirror
  // A reload counts the ticks that pass while it divides, plus one to move
  // the loaded value from the upper register into the mirror, and catches up
  // one tick a cycle.
  assign advance = tick | (pending_q != 3'd0);

  always_comb begin
    case (state_q)
      RELOAD_ADD_HIGH,
      RELOAD_DIVIDE: pending_next = pending_q + {2'b00, tick};
      RELOAD_LOAD:   pending_next = pending_q + {2'b00, tick} + 3'd1;
      RELOAD_CATCH_UP,
      RELOAD_IDLE:   pending_next = pending_q + {2'b00, tick} - {2'b00, advance};
      default:       pending_next = 3'd0;
    endcase
  end

  always_ff @(posedge clk) begin
    if (rst || offset_valid) begin
      pending_q <= 3'd0;
    end else begin
      pending_q <= pending_next;
    end
  end

  // Mirror and mirror plus one tick
  assign plus_wraps = (plus_ext_q == EXT_LAST);

  always_ff @(posedge clk) begin
    if (state_q == RELOAD_LOAD) begin
      plus_base_q <= dividend_q[32:0];
      plus_ext_q  <= remainder_q;
    end else if ((state_q == RELOAD_IDLE || state_q == RELOAD_CATCH_UP) && advance) begin
      mirror_base_q <= plus_base_q;
      mirror_ext_q  <= plus_ext_q;
      plus_base_q   <= plus_wraps ? plus_base_q + 33'd1 : plus_base_q;
      plus_ext_q    <= plus_wraps ? 9'd0 : plus_ext_q + 9'd1;
    end
  end

  // Time base state
  always_ff @(posedge clk) begin
    if (rst || offset_valid || valid_fall) begin
      base_valid_q <= 1'b0;
    end else if (reload_done) begin
      base_valid_q <= 1'b1;
    end
  end

  // Discontinuity bit of each program
  // Staging reports a packet that carried its program's bit once the packet
  // has left whole, 28 cycles after the egress captured its beat 0. A packet
  // stamped on the old time base is reported at most 29 cycles after a new
  // offset, and the reload sets the bits 39 cycles after it at the earliest.
  always_ff @(posedge clk) begin
    if (rst) begin
      discontinuity_q <= '0;
    end else if (reload_done) begin
      discontinuity_q <= '1;
    end else if (pcr_sent) begin
      for (int number = 0; number < NUM_PROGRAMS; number++) begin
        if (pcr_sent_program == 6'(number)) begin
          discontinuity_q[number] <= 1'b0;
        end
      end
    end
  end

  // Predict the time at departure
  always_ff @(posedge clk) begin
    if (tick_age_q >= 4'(AGE_THRESHOLD)) begin
      pcr_base_q <= plus_base_q;
      pcr_ext_q  <= plus_ext_q;
    end else begin
      pcr_base_q <= mirror_base_q;
      pcr_ext_q  <= mirror_ext_q;
    end
  end

  always_ff @(posedge clk) begin
    if (rst) begin
      pcr_valid_q <= 1'b0;
    end else begin
      pcr_valid_q <= base_valid_q;
    end
  end

  assign pcr_base          = pcr_base_q;
  assign pcr_ext           = pcr_ext_q;
  assign pcr_valid         = pcr_valid_q;
  assign pcr_discontinuity = discontinuity_q;
  assign time_base_valid   = pcr_valid_q;

endmodule
