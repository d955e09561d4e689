// Ingress sender

module ingress_sender
  import tsmux_model_pkg::*;
  import tsmux_tb_pkg::*;
(
  input  logic         clk_core,
  input  logic         rst_core_n,
  output logic [127:0] ing_tdata,
  output logic [15:0]  ing_tkeep,
  output logic [5:0]   ing_tdest,
  output logic [1:0]   ing_tuser,
  output logic         ing_tlast,
  output logic         ing_tvalid,
  input  logic         ing_tready,
  input  logic [63:0]  ing_space
);

  // Transfer under way
  logic [127:0] beat_data[$];
  logic [15:0]  beat_keep[$];
  int           beat_index = 0;
  bit           busy = 1'b0;
  bit           is_config = 1'b0;
  bit           is_first = 1'b0;
  int           transfer_program = 0;
  config_packet current_config;
  access_unit   current_unit;
  int           next_program = 0;

  // Core reset as the block takes it, checked from the third edge on
  bit          sync1 = 1'b1;
  bit          sync2 = 1'b1;
  bit          in_reset = 1'b0;
  bit          held = 1'b1;
  logic [63:0] space_seen = '0;
  bit          probe_first = 1'b0;

  // Credit returns held back by the sender
  longint      delay_until[$];
  int          delay_program[$];

  initial begin
    ing_tdata  = '0;
    ing_tkeep  = '0;
    ing_tdest  = '0;
    ing_tuser  = '0;
    ing_tlast  = 1'b0;
    ing_tvalid = 1'b0;
  end

  // Count a returned credit
  function automatic void credit_back(int p);
    credits[p]++;
    credit_returns[p]++;
    if (credits[p] > START_CREDITS) begin
      fail($sformatf("program %0d: credit count %0d is above %0d", p, credits[p], START_CREDITS));
    end
  endfunction

  // Build the next data segment of a program
  function automatic void data_segment(int p);
    program_board board;
    int beats;
    int payload;
    int left;
    board = boards[p];
    beat_data.delete();
    beat_keep.delete();
    is_first = 1'b0;
    if (board.sending_unit == null) begin
      board.sending_unit = make_unit(board);
      board.sent_beats   = 0;
      board.units.push_back(board.sending_unit);
      if (unit_budget[p] > 0) begin
        unit_budget[p]--;
      end
      is_first = 1'b1;
    end
    current_unit = board.sending_unit;
    beats = random_segments ? random_range(1, segment_max[p]) : segment_max[p];
    left = current_unit.payload_beats() - board.sent_beats;
    if (is_first) begin
      beat_data.push_back(current_unit.descriptor());
      beat_keep.push_back(16'hFFFF);
      payload = smaller(beats - 1, left);
    end else begin
      payload = smaller(beats, left);
    end
    for (int k = 0; k < payload; k++) begin
      beat_data.push_back(current_unit.payload_beat(board.sent_beats + k));
      beat_keep.push_back(current_unit.payload_keep(board.sent_beats + k));
    end
    board.sent_beats += payload;
    if (board.sent_beats >= current_unit.payload_beats()) begin
      board.sending_unit = null;
    end
    credits[p]--;
    transfer_program = p;
  endfunction

  function automatic bit data_ready(int p);
    program_board board;
    board = boards[p];
    if (!sending[p] || board == null || board.retired || credits[p] <= 0) begin
      return 1'b0;
    end
    return board.sending_unit != null || unit_budget[p] != 0;
  endfunction

  // Pick what to send next
  function automatic void choose();
    busy = 1'b0;
    if (config_queue.size() > 0 && config_waiting.size() < REPLY_DEPTH &&
        config_queue[0].not_before <= core_cycle) begin
      current_config = config_queue.pop_front();
      config_waiting.push_back(current_config);
      current_config.first_beat_ns = $realtime;
      if (current_config.lifts_transport_ban) begin
        transport_forbidden = 1'b0;
      end
      beat_data.delete();
      beat_keep.delete();
      foreach (current_config.beats[i]) begin
        beat_data.push_back(current_config.beats[i]);
        beat_keep.push_back(16'hFFFF);
      end
      is_config = 1'b1;
      busy = 1'b1;
    end else if ((config_queue.size() > 0 && config_queue[0].exclusive) || hold_data) begin
      return;
    end else if (raw_queue.size() > 0 && raw_queue[0].delay > 0) begin

      // Idle cycles asked for before a raw segment
      raw_queue[0].delay--;
    end else if (raw_queue.size() > 0) begin
      raw_segment segment;
      segment = raw_queue.pop_front();
      segment.had_credit = credits[segment.program_number] > 0;
      beat_data = segment.data;
      beat_keep = segment.keep;
      is_first = segment.first;
      transfer_program = segment.program_number;
      if (segment.spend_credit) begin
        credits[segment.program_number]--;
      end
      is_config = 1'b0;
      busy = 1'b1;
    end else begin
      if (idle_percent > 0 && int'(random_word() % 100) < idle_percent) begin
        return;
      end
      for (int i = 0; i < PROGRAMS; i++) begin
        int p;
        p = (next_program + i) % PROGRAMS;
        if (data_ready(p)) begin
          data_segment(p);
          next_program = (p + 1) % PROGRAMS;
          is_config = 1'b0;
          busy = 1'b1;
          break;
        end
      end
    end
    beat_index = 0;
  endfunction

  // Present the current beat
  task automatic drive();
    if (busy) begin
      ing_tvalid <= 1'b1;
      ing_tdata  <= beat_data[beat_index];
      ing_tkeep  <= beat_keep[beat_index];
      ing_tlast  <= (beat_index == beat_data.size() - 1);
      ing_tdest  <= is_config ? 6'(core_cycle) : 6'(transfer_program);
      ing_tuser  <= is_config ? 2'b01 : {is_first, 1'b0};
    end else begin
      ing_tvalid <= 1'b0;
      ing_tdata  <= '0;
      ing_tkeep  <= '0;
      ing_tlast  <= 1'b0;
    end
  endtask

  always @(posedge clk_core) begin
    bit was_in_reset;
    bit releasing;
    logic [63:0] toggled;

    core_cycle <= core_cycle + 1;

    // Follow the block's reset synchronizer
    was_in_reset = in_reset;
    in_reset = !sync2;
    sync2 = sync1;
    sync1 = rst_core_n;
    releasing = was_in_reset && !in_reset;
    if (was_in_reset) begin
      if (ing_tready !== 1'b0) begin
        fail("ing_tready is not low while clk_core is in reset");
      end
      if (ing_space !== 64'd0) begin
        fail($sformatf("ing_space is %016h while clk_core is in reset", ing_space));
      end
    end

    // The beat presented in the first cycle after reset must be taken
    if (probe_first) begin
      probe_first = 1'b0;
      if (ing_tvalid && ing_tready !== 1'b1) begin
        fail("a transfer in the first cycle after the core reset was not taken");
      end
    end

    if (!rst_core_n && !held) begin
      held = 1'b1;
      if (busy && is_config) begin
        fail("a configuration packet was cut by the core reset");
      end
      busy = 1'b0;
      delay_until.delete();
      delay_program.delete();
    end

    if (held) begin
      if (releasing) begin
        held = 1'b0;
        space_seen = ing_space;
        for (int p = 0; p < PROGRAMS; p++) begin
          credits[p] = START_CREDITS;
        end
        choose();
        probe_first = busy;
      end
      drive();
    end else begin

      // Beat taken
      if (ing_tvalid && ing_tready && busy) begin
        if (is_config && current_config.offset_at == beat_index) begin
          base_offset(current_config.offset_value);
        end
        if (is_config && current_config.rate_streams[beat_index] >= 0) begin
          rate_taken_edge.push_back(core_cycle);
          rate_taken_stream.push_back(current_config.rate_streams[beat_index]);
        end
        beat_index++;
        if (beat_index == beat_data.size()) begin
          busy = 1'b0;
          if (is_config) begin
            current_config.sent = 1'b1;
            current_config.sent_ns = $realtime;
            current_config.last_beat_cycle = core_cycle;
          end
        end
      end else if (ing_tvalid && !ing_tready) begin
        ingress_stalls++;
      end

      // Credits
      toggled = ing_space ^ space_seen;
      space_seen = ing_space;
      if ($isunknown(toggled)) begin
        fail("ing_space is unknown");
        toggled = '0;
      end
      if (toggled != 0) begin
        for (int p = 0; p < PROGRAMS; p++) begin
          if (toggled[p]) begin
            if (credit_delay == 0) begin
              credit_back(p);
            end else begin
              delay_until.push_back(core_cycle + credit_delay);
              delay_program.push_back(p);
            end
          end
        end
      end
      while (delay_until.size() > 0 && delay_until[0] <= core_cycle) begin
        void'(delay_until.pop_front());
        credit_back(delay_program.pop_front());
      end

      if (!busy) begin
        choose();
      end
      drive();
    end
  end

endmodule
