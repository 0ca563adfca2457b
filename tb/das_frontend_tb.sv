`timescale 1ns / 1ps
/* verilator lint_off ZERODLY */

module das_frontend_tb;

  // SIZES AND CODES

  localparam int STIM_DEPTH = 65536;
  localparam int EXPECT_DEPTH = 16384;
  localparam int FRAME_DEPTH = 512;
  localparam int SEGMENT_DEPTH = 64;
  localparam int KEPT_DEPTH = 4;
  localparam int CLEAR_CYCLES = 512;
  localparam int READY_EDGES = 515;     // core edges from the core reset's release to demod_ready
  localparam real EVENT_PERIOD = 10.0;
  localparam real CORE_OFFSET = 0.5;
  localparam real EVENT_OFFSET = 1.3;
  localparam real RESET_NS = 80.0;

  localparam logic [3:0] OP_BEAT = 4'h0;
  localparam logic [3:0] OP_IDLE = 4'h1;
  localparam logic [3:0] OP_TREADY = 4'h2;
  localparam logic [3:0] OP_CORE_RESET = 4'h3;
  localparam logic [3:0] OP_EVENT_RESET = 4'h4;
  localparam logic [3:0] OP_BOTH_RESETS = 4'h5;
  localparam logic [3:0] OP_CALIBRATE = 4'h6;
  localparam logic [3:0] OP_WAIT_WORDS = 4'h7;
  localparam logic [3:0] OP_MARK_START = 4'h8;
  localparam logic [3:0] OP_SCHEDULE = 4'h9;
  localparam logic [3:0] OP_MARK_STOP = 4'hA;
  localparam logic [3:0] OP_KEPT = 4'hB;
  localparam logic [3:0] OP_HEADER = 4'hE;
  localparam logic [3:0] OP_END = 4'hF;

  localparam int FLAG_DROPS = 1;
  localparam int FLAG_THROUGHPUT = 2;
  localparam int FLAG_STALL_LIMIT = 4;
  localparam int FLAG_IDLE_WINDOW = 16;

  // DUT

  logic        core_clk = 1'b0;
  logic        core_rst_n = 1'b0;
  logic        event_clk = 1'b0;
  logic        event_rst_n = 1'b0;
  logic        demod_valid = 1'b0;
  logic        demod_ready;
  logic [15:0] demod_data = 16'd0;
  logic        demod_last = 1'b0;
  logic        demod_config = 1'b0;
  logic        event_tvalid;
  logic        event_tready = 1'b0;
  logic [31:0] event_tdata;
  logic        event_tlast;
  logic        test_mode = 1'b0;
  logic        scan_en = 1'b0;
  logic [15:0] scan_in = 16'd0;
  logic [15:0] scan_out;

  das_frontend dut (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n),
    .event_clk    (event_clk),
    .event_rst_n  (event_rst_n),
    .demod_valid  (demod_valid),
    .demod_ready  (demod_ready),
    .demod_data   (demod_data),
    .demod_last   (demod_last),
    .demod_config (demod_config),
    .event_tvalid (event_tvalid),
    .event_tready (event_tready),
    .event_tdata  (event_tdata),
    .event_tlast  (event_tlast),
    .test_mode    (test_mode),
    .scan_en      (scan_en),
    .scan_in      (scan_in),
    .scan_out     (scan_out)
  );

  // RUN STATE

  string       test_name;
  int unsigned seed = 1;
  real         core_period = 8.0;
  int          flags;
  bit          finished;

  logic [39:0] stim [0:STIM_DEPTH-1];
  logic [39:0] expect_mem [0:EXPECT_DEPTH-1];

  int          word_count;
  logic [31:0] word_data [0:EXPECT_DEPTH-1];
  int          frame_count;
  int          frame_first [0:FRAME_DEPTH-1];
  int          frame_summary [0:FRAME_DEPTH-1];
  int          frame_records [0:FRAME_DEPTH-1];
  int          frame_errors [0:FRAME_DEPTH-1];
  int          frame_number [0:FRAME_DEPTH-1];
  int          frame_seen [0:FRAME_DEPTH-1];
  int          frame_prefix [0:FRAME_DEPTH-1];   // records received in order from the first
  bit          frame_lossy [0:FRAME_DEPTH-1];
  int          segment_count;
  int          segment_first [0:SEGMENT_DEPTH];

  int          current_segment;
  int          current_frame;
  int          next_word;
  int          segments_ended;
  int          words_received;
  int          summaries_merged;
  int          records_dropped;
  bit          judging;

  longint      core_cycles;
  longint      event_cycles;
  longint      last_accept_cycle;
  longint      positions_accepted;
  int          release_cycles;
  int          release_edges;
  bit          core_reset_seen;
  bit          event_reset_seen;
  int          event_reset_events;
  int          ready_percent = 100;
  int          ready_period;             // cycles of a fixed event_tready pattern, 0 for random
  int          ready_high;               // cycles high at the start of each period
  longint      ready_forced_until;
  bit          event_in_reset_window;
  bit          held_pending;
  logic [32:0] held_word;
  int          calibrated_latency = -1;
  int          kept_total = 0;
  int          kept_frame [0:KEPT_DEPTH-1];
  int          kept_count [0:KEPT_DEPTH-1];
  int          pulses_since_reset;
  int          pulse_stalls;
  int unsigned random_state;
  bit          verbose;

  // REPORTING

  task automatic fail(input string reason);
    if (!finished) begin
      finished = 1'b1;
      $display("BENCH FAIL %s: %s (core cycle %0d, %0t)", test_name, reason, core_cycles, $realtime);
      $error("bench failed");
      $finish(0);
    end
  endtask

  task automatic pass();
    if (!finished) begin
      finished = 1'b1;
      $display("FIGURE cycles %0d", core_cycles);
      $display("BENCH PASS");
      $finish(0);
    end
  endtask

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic real random_fraction(input real low, input real high);
    return low + (high - low) * real'(next_random() % 1000) / 1000.0;
  endfunction

  // CLOCKS

  initial begin
    #(CORE_OFFSET);
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #(EVENT_OFFSET);
    forever #(EVENT_PERIOD / 2.0) event_clk = ~event_clk;
  end


  // EXPECTED WORDS

  // Frames are cut from the expected stream at each summary word. Segments
  // start after every reset that restarts frame numbering.
  task automatic load_expected();
    int index;
    int records;
    segment_count = 1;
    segment_first[0] = 0;
    word_count = 0;
    frame_count = 0;
    records = 0;
    index = 0;
    while (expect_mem[index][39:36] !== 4'hF) begin
      if (index >= EXPECT_DEPTH - 1) begin
        fail("expected-word file has no end marker");
        return;
      end
      if (expect_mem[index][39:36] === 4'h1) begin
        segment_first[segment_count] = frame_count;
        segment_count++;
      end else if (expect_mem[index][39:36] === 4'h0) begin
        word_data[word_count] = expect_mem[index][31:0];
        if (records == 0 && !expect_mem[index][32])
          frame_first[frame_count] = word_count;
        if (expect_mem[index][32]) begin
          if (records == 0)
            frame_first[frame_count] = word_count;
          frame_summary[frame_count] = word_count;
          frame_records[frame_count] = records;
          frame_number[frame_count] = int'(expect_mem[index][31:20]);
          frame_errors[frame_count] = int'(expect_mem[index][8:0]);
          frame_seen[frame_count] = 0;
          frame_prefix[frame_count] = 0;
          frame_lossy[frame_count] = 1'b0;
          frame_count++;
          records = 0;
        end else begin
          records++;
        end
        word_count++;
      end else begin
        fail($sformatf("bad expected-word line %0d", index));
        return;
      end
      index++;
    end
    segment_first[segment_count] = frame_count;
    current_segment = 0;
    current_frame = 0;
    next_word = frame_count > 0 ? frame_first[0] : 0;
  endtask

  // CHECKER

  function automatic int saturate(input int value, input int limit);
    return value > limit ? limit : value;
  endfunction

  function automatic bit drops_allowed(input int frame);
    return (flags & FLAG_DROPS) != 0 || frame_lossy[frame];
  endfunction

  // A record must come from the oldest frame without a summary: while a
  // summary waits, later records are dropped. Only an event reset can lose a
  // whole frame, summary included.
  function automatic bit match_record(input logic [31:0] data);
    int frame;
    int last_frame;
    last_frame = segment_first[current_segment + 1];
    frame = current_frame;
    while (frame < last_frame) begin
      for (int index = (frame == current_frame ? next_word : frame_first[frame]);
           index < frame_summary[frame]; index++) begin
        if (word_data[index] == data) begin
          if (index != next_word && !drops_allowed(frame))
            return 1'b0;
          if (index == frame_first[frame] + frame_seen[frame] && frame_prefix[frame] == frame_seen[frame])
            frame_prefix[frame]++;
          current_frame = frame;
          next_word = index + 1;
          frame_seen[frame]++;
          return 1'b1;
        end
        if (!drops_allowed(frame))
          return 1'b0;
      end
      if (!frame_lossy[frame])
        return 1'b0;
      frame++;
    end
    return 1'b0;
  endfunction

  function automatic string match_summary(input logic [31:0] data);
    int number;
    int dropped;
    int errors;
    int last_frame;
    int target;
    int error_sum;
    int missing_sum;
    bit lossy;
    number = int'(data[31:20]);
    dropped = int'(data[19:9]);
    errors = int'(data[8:0]);
    last_frame = segment_first[current_segment + 1];
    target = -1;
    for (int frame = current_frame; frame < last_frame; frame++)
      if (frame_number[frame] == number) begin
        target = frame;
        break;
      end
    if (target < 0)
      return "no frame of that number is due";

    // covered frames start at the first one, or later where lost summaries allow
    for (int start = current_frame; start <= target; start++) begin
      if (start > current_frame && !frame_lossy[start - 1])
        break;
      error_sum = 0;
      missing_sum = 0;
      lossy = 1'b0;
      for (int frame = start; frame <= target; frame++) begin
        error_sum = saturate(error_sum + frame_errors[frame], 511);
        missing_sum += frame_records[frame] - frame_seen[frame];
        lossy |= frame_lossy[frame];
      end
      if (errors != error_sum)
        continue;
      if ((flags & FLAG_DROPS) == 0 && !lossy) begin
        if (start != target || target != current_frame)
          return $sformatf("summary of frame %0d came before frame %0d's", number, frame_number[current_frame]);
        if (missing_sum != 0 || dropped != 0)
          return $sformatf("frame %0d lost %0d records and reports %0d dropped with no stall", number, missing_sum, dropped);
      end else if (lossy) begin
        if (dropped > missing_sum)
          return $sformatf("frame %0d reports %0d dropped, only %0d missing", number, dropped, missing_sum);
      end else if (dropped != saturate(missing_sum, 2047)) begin
        return $sformatf("frames %0d to %0d report %0d dropped, %0d missing", frame_number[start], number, dropped, missing_sum);
      end
      if (target > start && !lossy)
        summaries_merged++;
      records_dropped += dropped;
      current_frame = target + 1;
      next_word = current_frame < frame_count ? frame_first[current_frame] : word_count;
      return "";
    end
    return $sformatf("frame %0d summary reports %0d input errors, expected %0d", number, errors, frame_errors[target]);
  endfunction

  task automatic check_word(input logic [31:0] data, input logic last);
    string reason;
    forever begin
      if (current_segment >= segment_count) begin
        fail($sformatf("word %h (tlast %0d) after the end of the expected stream", data, last));
        return;
      end
      if (!last && match_record(data))
        return;
      if (last) begin
        reason = match_summary(data);
        if (reason == "")
          return;
      end else begin
        reason = $sformatf("record %h (position %0d, mask %b, zc %0d, frame %0d) not expected next",
                           data, data[31:22], data[21:17], data[16:7], data[6:0]);
      end

      // words of a frame cut by a reset may be missing; move on to the next segment
      if (current_segment < segments_ended) begin
        current_segment++;
        current_frame = segment_first[current_segment];
        next_word = current_frame < frame_count ? frame_first[current_frame] : word_count;
      end else begin
        // The in-order comparison with the model is the check for R1 (lengths), R4
        // (saturation), R6 (config), S2 and S3 (background) and S4 (core_reset). A
        // stale word after a reset fails here too: S1 (core_reset, both_resets) and
        // S5 (event_reset, standby reset).
        if (current_frame < frame_count && word_count > 0)
          reason = $sformatf("%s; next expected %h", reason,
                             word_data[next_word < word_count ? next_word : word_count - 1]);
        fail(reason);
        return;
      end
    end
  endtask

  function automatic int lossy_missing();
    int missing;
    missing = 0;
    for (int frame = 0; frame < frame_count; frame++)
      if (frame_lossy[frame])
        missing += frame_records[frame] - frame_seen[frame];
    return missing;
  endfunction

  function automatic bit stream_complete();
    return current_segment == segment_count - 1 && current_frame == segment_first[segment_count];
  endfunction

  // EVENT SIDE MONITOR

  // Outputs are sampled and inputs driven at the falling edge, so nothing the
  // bench does races the rising edge. A transfer seen at a falling edge is
  // committed at the next rising edge unless an event reset came in between.
  bit          previous_valid;
  bit          previous_ready;
  logic [31:0] previous_data;
  logic        previous_last;
  int          previous_reset_events;
  bit          transfer_pending;
  logic [32:0] transfer_word;
  int          transfer_reset_events;
  bit          event_first_cycle;

  always @(negedge event_clk) begin
    if (event_in_reset_window || event_cycles < ready_forced_until)
      event_tready = 1'b1;
    else
      event_tready = ready_period > 0 ? (event_cycles % ready_period) < ready_high
                                      : (next_random() % 100) < ready_percent;

    if (event_reset_seen && !finished) begin
      // no X on the event outputs once the event reset has acted
      if ($isunknown(event_tvalid))
        fail("event_tvalid unknown after reset");
      else if (event_tvalid && ($isunknown(event_tdata) || $isunknown(event_tlast)))
        fail("event_tdata or event_tlast unknown while event_tvalid is high");
      if (event_rst_n !== 1'b1 && event_tvalid !== 1'b0)
        fail("event_tvalid high while event_rst_n is asserted");

      // AXI4-Stream: tvalid, tdata and tlast hold until the transfer, also across a core reset (R7)
      if (previous_valid && !previous_ready && event_rst_n === 1'b1 && previous_reset_events == event_reset_events) begin
        if (event_tvalid !== 1'b1)
          fail("event_tvalid withdrawn before a transfer");
        else if (event_tdata !== previous_data || event_tlast !== previous_last)
          fail($sformatf("event_tdata changed from %h to %h before a transfer", previous_data, event_tdata));
      end
    end

    // the first cycle after an event reset refuses the access: nothing has crossed yet
    if (event_first_cycle && !finished) begin
      if (event_tvalid !== 1'b0)
        fail("event_tvalid high in the first cycle after the event reset");
      event_first_cycle = 1'b0;
    end

    previous_valid = event_tvalid === 1'b1 && event_rst_n === 1'b1;
    previous_ready = event_tready;
    previous_data = event_tdata;
    previous_last = event_tlast;
    previous_reset_events = event_reset_events;

    transfer_pending = judging && event_rst_n === 1'b1 && event_tvalid === 1'b1 && event_tready === 1'b1;
    transfer_word = {event_tlast, event_tdata};
    transfer_reset_events = event_reset_events;
  end

  always @(posedge event_clk) begin
    event_cycles = event_cycles + 1;
    if (transfer_pending && !finished && transfer_reset_events == event_reset_events) begin
      transfer_pending = 1'b0;
      words_received++;
      if (verbose)
        $display("%0t word %h tlast %0d", $realtime, transfer_word[31:0], transfer_word[32]);
      if (held_pending) begin
        // R7, core_reset run: the word held in the slice at core reset is sent next
        if (transfer_word !== held_word)
          fail($sformatf("R7: word %h held at core reset was replaced by %h", held_word, transfer_word));
        held_pending = 1'b0;
      end
      check_word(transfer_word[31:0], transfer_word[32]);
    end
    transfer_pending = 1'b0;
  end

  // CORE SIDE MONITOR

  always @(posedge core_clk) begin
    core_cycles = core_cycles + 1;
    release_edges = core_rst_n === 1'b1 ? release_edges + 1 : 0;
  end

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1)
      release_cycles = 0;
    else
      release_cycles++;

    if (core_reset_seen && !finished) begin
      if ($isunknown(demod_ready))
        fail("demod_ready unknown after reset");
      if (core_rst_n !== 1'b1 && demod_ready !== 1'b0)
        fail("demod_ready high while core_rst_n is asserted");
      else if (core_rst_n === 1'b1 && release_edges < READY_EDGES && demod_ready !== 1'b0)
        fail($sformatf("demod_ready high at core edge %0d after the core reset's release, expected from edge %0d",
                       release_edges, READY_EDGES));
      else if (core_rst_n === 1'b1 && release_edges == READY_EDGES && demod_ready !== 1'b1)
        fail($sformatf("demod_ready low at core edge %0d after the core reset's release", READY_EDGES));
    end
  end

  // DEMOD_READY RULE

  // The input and alignment registers are followed from the beats at the port,
  // and demod_ready must match the rule of *das_frontend interface*, section
  // Timing of demod_ready, after every core edge from READY_EDGES on.
  localparam int HOLD_EDGES = 46;       // edges after the last issue that hold a frame's first position

  int          rule_edge;
  bit          rule_ready;              // demod_ready in the cycle before the edge
  bit          rule_expected;
  bit          input_full;
  logic [17:0] input_beat;              // config, last, data
  bit          align_full;
  int          align_position;
  bit          align_frame_start;
  bit          rule_syncing;
  int          rule_position;
  bit          rule_have_address;
  logic [7:0]  rule_address;
  int          rule_pulse;
  bit          rule_first_pulse;
  bit          rule_last_pulse;
  int          active_frame_pulses;
  int          shadow_frame_pulses;
  bit          write_pending;
  int          value_edge;
  int          issue_edge;

  function automatic void rule_reset();
    rule_edge = 0;
    input_full = 1'b0;
    align_full = 1'b0;
    rule_syncing = 1'b1;
    rule_position = 0;
    rule_have_address = 1'b0;
    rule_pulse = 0;
    rule_first_pulse = 1'b1;
    rule_last_pulse = 1'b0;
    active_frame_pulses = 16;
    shadow_frame_pulses = 16;
    write_pending = 1'b0;
    value_edge = -HOLD_EDGES - 1;
    issue_edge = -HOLD_EDGES - 1;
  endfunction

  // pair state, position and pulse count as a beat leaves the input register
  function automatic void rule_leave();
    bit flagged;
    bit last;
    bit in_pulse;
    flagged = input_beat[17];
    last = input_beat[16];
    in_pulse = rule_position != 0;

    if (flagged && last && !in_pulse && rule_have_address) begin
      if (rule_address == 8'h00)
        shadow_frame_pulses = input_beat[15:0] < 16 ? 16 : input_beat[15:0] > 1024 ? 1024 : int'(input_beat[15:0]);
      write_pending = 1'b1;
      value_edge = rule_edge;
    end
    rule_have_address = flagged && !last && !in_pulse;
    if (rule_have_address)
      rule_address = input_beat[7:0];

    if (!flagged && rule_syncing) begin
      rule_syncing = !last;
    end else if (!flagged && last) begin
      rule_position = 0;
      if (rule_last_pulse) begin
        rule_pulse = 0;
        rule_first_pulse = 1'b1;
        rule_last_pulse = 1'b0;
      end else begin
        rule_last_pulse = rule_pulse + 2 == active_frame_pulses;
        rule_pulse++;
        rule_first_pulse = 1'b0;
      end
    end else if (!flagged && rule_position < 1024) begin
      rule_position++;
    end
  endfunction

  function automatic void rule_step(input bit accept);
    bit held;
    bit align_issue;
    bit input_leave;
    bit position_beat;
    bit frame_start;
    bit direct_issue;
    int position;

    held = write_pending && (value_edge == rule_edge - 1 || issue_edge >= rule_edge - HOLD_EDGES);
    align_issue = align_full && rule_edge % 2 == align_position % 2 && !(align_frame_start && held);
    input_leave = input_full && (!align_full || align_issue);
    position = rule_position % 1024;
    position_beat = !input_beat[17] && !rule_syncing && rule_position < 1024;
    frame_start = rule_first_pulse && position == 0;
    direct_issue = input_leave && position_beat && !align_full && rule_edge % 2 == position % 2
                   && !(frame_start && held);

    // issue and copy
    if (align_issue || direct_issue) begin
      issue_edge = rule_edge;
      if ((align_issue ? align_frame_start : frame_start) && write_pending) begin
        active_frame_pulses = shadow_frame_pulses;
        write_pending = 1'b0;
      end
    end

    // registers
    if (align_issue)
      align_full = 1'b0;
    if (input_leave && position_beat && !direct_issue) begin
      align_full = 1'b1;
      align_position = position;
      align_frame_start = frame_start;
    end
    if (input_leave)
      rule_leave();
    if (accept) begin
      input_full = 1'b1;
      input_beat = {demod_config, demod_last, demod_data};
    end else if (input_leave) begin
      input_full = 1'b0;
    end

    rule_expected = !(input_full && align_full)
                    || ((rule_edge + 1) % 2 == align_position % 2 && !(align_frame_start && write_pending));
  endfunction

  always @(posedge core_clk) begin
    if (core_rst_n !== 1'b1) begin
      rule_reset();
    end else begin
      rule_edge++;
      rule_step(demod_valid === 1'b1 && rule_ready);
    end
  end

  always @(negedge core_clk) begin
    rule_ready = demod_ready === 1'b1;
    if (!finished && core_rst_n === 1'b1 && rule_edge >= READY_EDGES && demod_ready !== rule_expected)
      fail($sformatf("demod_ready %b after core edge %0d, the rule gives %b (input register %0d, alignment register %0d)",
                     demod_ready, rule_edge, rule_expected, input_full, align_full));
  end

  // RESETS

  // Resets are asserted early in the high phase of their own clock, after the
  // rising edge and before the falling edge at which the bench samples.
  task automatic assert_core_reset(input real length, input bit expect_held);
    @(posedge core_clk);
    #(core_period * random_fraction(0.05, 0.4));
    if (expect_held) begin
      // R7, core_reset run: the slice must hold a word under a stalled event_tready
      if (!(event_tvalid === 1'b1 && event_tready === 1'b0))
        fail("R7 set-up: output slice holds no stalled word at core reset");
      held_word = {event_tlast, event_tdata};
      held_pending = 1'b1;
    end
    core_rst_n = 1'b0;
    core_reset_seen = 1'b1;
    pulses_since_reset = 0;
    pulse_stalls = 0;
    fork
      begin
        #(length);
        core_rst_n = 1'b1;
      end
    join_none
  endtask

  task automatic assert_event_reset(input real length, input int lossy_frames);
    for (int frame = current_frame; frame < segment_first[current_segment] + lossy_frames; frame++)
      frame_lossy[frame] = 1'b1;
    event_in_reset_window = 1'b1;
    event_rst_n = 1'b0;
    event_reset_seen = 1'b1;
    event_reset_events++;
    #(length);
    event_rst_n = 1'b1;

    // the first event cycle after the reset has event_tready high
    ready_forced_until = event_cycles + 3;
    event_in_reset_window = 1'b0;
    event_first_cycle = 1'b1;
    judging = 1'b1;
  endtask

  task automatic event_reset_alone(input real length, input int lossy_frames);
    @(posedge event_clk);
    #(EVENT_PERIOD * random_fraction(0.05, 0.4));
    assert_event_reset(length, lossy_frames);
  endtask

  // Both resets: the event reset follows the core reset by up to 2 ns, at any
  // phase of event_clk, so a transfer seen at the falling edge is committed only
  // if no reset arrived before the rising edge.
  task automatic assert_both_resets(input real length, input bit ends_segment);
    assert_core_reset(length, 1'b0);
    fork
      begin
        #(random_fraction(0.0, 2.0));
        assert_event_reset(length, 0);
      end
    join_none
    if (ends_segment)
      segments_ended++;
  endtask

  // STREAM DRIVER

  task automatic send_beat(input logic [35:0] value);
    int gap;
    int waited;
    gap = int'(value[35:20]);
    if (gap > 0) begin
      demod_valid = 1'b0;
      repeat (gap) @(negedge core_clk);
    end
    demod_valid = 1'b1;
    demod_data = value[15:0];
    demod_last = value[16];
    demod_config = value[17];
    waited = 0;
    while (!(demod_ready === 1'b1 && core_rst_n === 1'b1)) begin
      waited++;
      if (!value[17] && core_rst_n === 1'b1 && release_cycles > CLEAR_CYCLES)
        pulse_stalls++;
      if (waited > 20000) begin
        fail("demod_ready held low for 20000 cycles with a beat offered");
        return;
      end
      @(negedge core_clk);
    end

    // taken at the rising edge before this falling edge
    @(negedge core_clk);
    demod_valid = 1'b0;
    last_accept_cycle = core_cycles;
    if (!value[17]) begin
      positions_accepted++;
      if (value[16]) begin
        // R5, lengths and sustained runs: one stall at most per pulse once the first frame has started
        if ((flags & FLAG_STALL_LIMIT) != 0 && pulses_since_reset >= 2 && pulse_stalls > 1)
          fail($sformatf("R5: %0d demod_ready stall cycles in pulse %0d", pulse_stalls, pulses_since_reset));
        pulses_since_reset++;
        if (verbose)
          $display("%0t pulse %0d ends, %0d positions accepted", $realtime, pulses_since_reset, positions_accepted);
        pulse_stalls = 0;
      end
    end
  endtask

  task automatic wait_words(input int count);
    int target;
    int waited;
    target = words_received + count;
    waited = 0;
    while (words_received < target && !finished) begin
      @(negedge core_clk);
      waited++;
      if (waited > 50000)
        fail($sformatf("waited 50000 cycles for %0d output words", count));
    end
  endtask

  task automatic calibrate();
    int waited;
    waited = 0;
    while (event_tvalid !== 1'b1 && !finished) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000)
        fail("no output word within 5000 cycles of the frame's last beat");
    end
    calibrated_latency = int'(core_cycles - last_accept_cycle);
    $display("latency from last beat to event_tvalid: %0d core cycles", calibrated_latency);
  endtask

  task automatic run_stimulus();
    int index;
    logic [3:0] op;
    logic [35:0] value;
    longint mark_cycle;
    realtime mark_time;
    realtime end_time;
    longint mark_positions;
    real rate;
    int offset;
    index = 1;
    forever begin
      if (finished)
        return;
      if (index >= STIM_DEPTH) begin
        fail("stimulus has no end marker");
        return;
      end
      op = stim[index][39:36];
      value = stim[index][35:0];
      index++;
      case (op)
        OP_BEAT: send_beat(value);
        OP_IDLE: begin
          demod_valid = 1'b0;
          repeat (int'(value[31:0])) @(negedge core_clk);
        end
        OP_TREADY: begin
          ready_percent = int'(value[7:0]);
          ready_period = int'(value[23:12]);
          ready_high = int'(value[35:24]);
        end
        OP_CORE_RESET: begin
          assert_core_reset(real'(value[15:0]), value[16]);
          if (value[32])
            segments_ended++;
        end
        OP_EVENT_RESET: begin
          // copies, because the forked process starts after value has moved on
          automatic real length = real'(value[15:0]);
          automatic int lossy_frames = int'(value[27:16]);
          fork
            event_reset_alone(length, lossy_frames);
          join_none
        end
        OP_BOTH_RESETS: begin
          if (value[33]) begin
            if (calibrated_latency < 0) begin
              fail("reset offset given before the latency was calibrated");
              return;
            end
            offset = calibrated_latency + int'($signed(value[31:16]));
            if (core_cycles - last_accept_cycle > longint'(offset)) begin
              fail($sformatf("reset offset %0d already passed", offset));
              return;
            end
            demod_valid = 1'b0;
            while (core_cycles - last_accept_cycle < longint'(offset))
              @(negedge core_clk);
          end
          assert_both_resets(real'(value[15:0]), value[32]);
        end
        OP_CALIBRATE: calibrate();
        OP_WAIT_WORDS: begin
          demod_valid = 1'b0;
          wait_words(int'(value[31:0]));
        end
        OP_MARK_START: begin
          mark_cycle = core_cycles;
          mark_time = $realtime;
          mark_positions = positions_accepted;
          if ((flags & FLAG_IDLE_WINDOW) != 0)
            $display("FIGURE idle_from_ns %0d", longint'(mark_time));
        end
        OP_SCHEDULE: begin
          demod_valid = 1'b0;
          while (core_cycles < mark_cycle + longint'(value[31:0]))
            @(negedge core_clk);
        end
        OP_MARK_STOP: begin
          if ((flags & FLAG_THROUGHPUT) != 0) begin
            // whole pulse periods: the run ends at the later of the last beat and the last period
            end_time = mark_time + real'(value[31:0]) * core_period;
            if ($realtime > end_time)
              end_time = $realtime;
            rate = real'(positions_accepted - mark_positions) / ((end_time - mark_time) / 1000.0);
            $display("FIGURE sustained_msps %.3f", rate);
            if (rate < 102.4)
              fail($sformatf("sustained rate %.3f MS/s is below 102.4", rate));
          end
          if ((flags & FLAG_IDLE_WINDOW) != 0)
            $display("FIGURE idle_to_ns %0d", longint'($realtime));
        end
        OP_KEPT: begin
          if (kept_total >= KEPT_DEPTH) begin
            fail("too many kept-record checks");
            return;
          end
          kept_frame[kept_total] = int'(value[15:0]);
          kept_count[kept_total] = int'(value[31:16]);
          kept_total++;
        end
        OP_END: begin
          demod_valid = 1'b0;
          return;
        end
        default: begin
          fail($sformatf("unknown stimulus op %h at line %0d", op, index - 1));
          return;
        end
      endcase
    end
  endtask

  // ADDED CASES

  // A run may carry cases of its own behind the released one. Each is played
  // in the same simulation after a reset of both domains, with the checker
  // loaded afresh, and the run fails if the files of any are missing.
  localparam int ADDED_MAX = 4;

  function automatic string added_case(input string run, input int index);
    string names [ADDED_MAX];
    names = '{default: ""};
    case (run)
      "config": names = '{"config_blanking", "records_drain", "coincidence", ""};
      "stall": names = '{"stall_blanking", "stall_patterns", "coincidence_stall", ""};
      "lengths": names = '{"boundaries", "", "", ""};
      "background": names = '{"windows", "", "", ""};
      "saturation": names = '{"thresholds", "", "", ""};
      default: ;
    endcase
    return index < ADDED_MAX ? names[index] : "";
  endfunction

  function automatic bit file_present(input string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0)
      return 1'b0;
    $fclose(handle);
    return 1'b1;
  endfunction

  task automatic play_added_case(input string name);
    string stim_path;
    string expect_path;
    int waited;
    stim_path = $sformatf("tests/cases/%s.stim", name);
    expect_path = $sformatf("tests/cases/%s.expect", name);
    if (!file_present(stim_path) || !file_present(expect_path)) begin
      fail($sformatf("added case %s has no stimulus or expected words in tests/cases", name));
      return;
    end
    $display("%s done with %0d words, %s follows", test_name, words_received, name);

    // the released case has drained, so the reset loses no word
    demod_valid = 1'b0;
    assert_both_resets(RESET_NS, 1'b0);
    wait (core_rst_n === 1'b1 && event_rst_n === 1'b1);
    @(negedge core_clk);

    test_name = name;
    stim[0] = '0;
    expect_mem[0] = '0;
    $readmemh(stim_path, stim);
    $readmemh(expect_path, expect_mem);
    if (stim[0][39:36] !== OP_HEADER) begin
      fail($sformatf("stimulus of %s has no header", name));
      return;
    end
    flags = int'(stim[0][31:0]);
    segments_ended = 0;
    words_received = 0;
    summaries_merged = 0;
    records_dropped = 0;
    kept_total = 0;
    calibrated_latency = -1;
    ready_percent = 100;
    ready_period = 0;
    load_expected();
    run_stimulus();

    waited = 0;
    while (!finished && !stream_complete()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 60000)
        fail($sformatf("stream incomplete after the stimulus: frame %0d of %0d, %0d words received",
                       current_frame, frame_count, words_received));
    end
    repeat (3000) @(negedge core_clk);

    for (int k = 0; k < kept_total; k++)
      if (frame_seen[kept_frame[k]] != kept_count[k] || frame_prefix[kept_frame[k]] != kept_count[k])
        fail($sformatf("frame %0d kept %0d records (%0d from the first), expected its first %0d",
                       frame_number[kept_frame[k]], frame_seen[kept_frame[k]], frame_prefix[kept_frame[k]],
                       kept_count[k]));
    if ((name == "stall_blanking" || name == "stall_patterns" || name == "coincidence_stall")
        && (records_dropped == 0 || summaries_merged == 0 || kept_total == 0))
      fail($sformatf("%s reached %0d drops, %0d merged summaries and %0d kept-record checks",
                     name, records_dropped, summaries_merged, kept_total));
    $display("%s done with %0d words, records dropped %0d, merged summaries %0d", name, words_received,
             records_dropped, summaries_merged);
  endtask

  // RUN

  initial begin
    if (!$value$plusargs("test=%s", test_name))
      test_name = "sustained";
    void'($value$plusargs("seed=%d", seed));
    void'($value$plusargs("period_ns=%f", core_period));
    verbose = $test$plusargs("verbose");
    random_state = 32'h9E37_79B9 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;

    stim[0] = '0;
    expect_mem[0] = '0;
    $readmemh($sformatf("tests/cases/%s.stim", test_name), stim);
    $readmemh($sformatf("tests/cases/%s.expect", test_name), expect_mem);
    if (stim[0][39:36] !== OP_HEADER) begin
      fail($sformatf("no stimulus for run %s in tests/cases", test_name));
    end else begin
      flags = int'(stim[0][31:0]);
      load_expected();
    end

    // both resets from time zero, at their minimum length
    core_reset_seen = 1'b1;
    event_reset_seen = 1'b1;
    judging = 1'b1;
    #(RESET_NS);
    core_rst_n = 1'b1;
    event_rst_n = 1'b1;
  end

  initial begin
    int waited;
    #1;
    @(negedge core_clk);
    run_stimulus();

    // drain: every expected summary must arrive, then nothing more
    waited = 0;
    while (!finished && !stream_complete()) begin
      @(negedge core_clk);
      waited++;
      if (waited > 60000)
        fail($sformatf("stream incomplete after the stimulus: segment %0d, frame %0d of %0d, %0d words received",
                       current_segment, current_frame, frame_count, words_received));
    end
    repeat (3000) @(negedge core_clk);

    if (held_pending)
      fail("R7: word held at core reset never sent");
    if (test_name == "event_reset" && lossy_missing() == 0)
      // event_reset run: the reset in mid-burst must cut words out of the FIFO or the slice
      fail("event reset cut no burst");
    // stall run: a frame that starts on an empty FIFO under a stall keeps exactly its first 49 records
    for (int k = 0; k < kept_total; k++)
      if (frame_seen[kept_frame[k]] != kept_count[k] || frame_prefix[kept_frame[k]] != kept_count[k])
        fail($sformatf("frame %0d kept %0d records (%0d from the first), expected its first %0d",
                       frame_number[kept_frame[k]], frame_seen[kept_frame[k]], frame_prefix[kept_frame[k]],
                       kept_count[k]));
    if (test_name == "stall" && (records_dropped == 0 || summaries_merged == 0))
      // stall run: drops with a summary on a full FIFO, and a pending summary merged with the next
      fail($sformatf("stall run reached %0d drops and %0d merged summaries", records_dropped, summaries_merged));
    if (test_name == "idle" && demod_ready !== 1'b1)
      fail("demod_ready low at the end of the idle run");
    if ((flags & FLAG_DROPS) != 0)
      $display("records dropped %0d, merged summaries %0d, words %0d", records_dropped, summaries_merged, words_received);
    begin
      string run;
      run = test_name;
      for (int k = 0; k < ADDED_MAX && !finished; k++)
        if (added_case(run, k) != "")
          play_added_case(added_case(run, k));
    end
    pass();
  end

  // WATCHDOG

  initial begin
    #(5_000_000.0);
    fail("watchdog: 5 ms of simulated time");
  end

endmodule
