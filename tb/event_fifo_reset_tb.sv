`timescale 1ns / 1ps

module event_fifo_reset_tb;

  localparam int DEPTH = 48;
  localparam realtime WRITE_PERIOD = 8.0;
  localparam realtime READ_PERIOD = 10.0;
  localparam realtime RESET_LENGTH = 100.0;
  localparam realtime DRIVER_LAG = 0.02;   // driver reset after the write edge
  localparam int MOST_LATE_READS = 3;     // event edges until the read side sees the reset
  localparam int SHOWN_FAILURES = 3;      // of each kind
  localparam int PHASE_BINS = 10;

  // CLOCKS AND RESETS

  logic    wr_clk = 1'b0;
  logic    rd_clk = 1'b0;
  logic    wr_rst_n = 1'b0;
  logic    rd_rst_n = 1'b0;
  logic    driver_rst_n = 1'b0;
  realtime read_stretch = 0.0;
  realtime read_rise = 0.0;

  always #(WRITE_PERIOD / 2) wr_clk = !wr_clk;

  // One high phase of the event clock is stretched per trial, while the FIFO
  // is empty, to move its edges against the write clock's.
  initial begin
    realtime stretch;
    forever begin
      #(READ_PERIOD / 2) rd_clk = 1'b1;
      read_rise = $realtime;
      stretch = read_stretch;
      read_stretch = 0.0;
      #(READ_PERIOD / 2 + stretch) rd_clk = 1'b0;
    end
  end

  // FIFO

  logic        write;
  logic [32:0] write_data;
  logic        read;
  logic        read_enable = 1'b0;
  logic [5:0]  free;
  logic        blocked;
  logic        read_valid;
  logic [32:0] read_data;
  logic        empty;

  event_fifo dut (.*);

  assign read = read_enable && read_valid;

  // RECORD BUILDER STAND-IN

  // The driver's flops take the core reset later than the FIFO's write side,
  // as the record builder's may in the layout.
  int trial;
  int write_limit;
  int issued;

  function automatic logic [32:0] word_of(input int trial_number, input int count);
    return {count[0], 14'(trial_number), 12'(count), 6'(count % DEPTH)};
  endfunction

  always_ff @(posedge wr_clk or negedge driver_rst_n) begin
    if (!driver_rst_n) begin
      write <= 1'b0;
      write_data <= '0;
      issued <= 0;
    end else if (issued < write_limit && !blocked && free > 6'(write)) begin
      write <= 1'b1;
      write_data <= word_of(trial, issued);
      issued <= issued + 1;
    end else begin
      write <= 1'b0;
    end
  end

  // SCOREBOARD

  logic [32:0] sent [$];        // published words not yet read
  int          written;         // words published since the core reset
  int          taken;           // words read since the core reset
  bit          in_reset;
  int          late_reads;
  typedef enum int {READ_ENTRY, UNREAD_ENTRY, LATE_WORD, OTHER, KINDS} kind_t;
  int          failures [KINDS];

  function automatic void fail(input kind_t kind, input string reason);
    failures[kind]++;
    if (failures[kind] <= SHOWN_FAILURES)
      $display("FAIL trial %0d: %s (%0.2f ns)", trial, reason, $realtime);
  endfunction

  function automatic void stop(input string reason);
    $display("FAIL trial %0d: %s (%0.2f ns)", trial, reason, $realtime);
    $display("BENCH FAIL");
    $finish(0);
  endfunction

  always @(posedge wr_clk)
    if (wr_rst_n && write) begin
      if (dut.write_index != 6'(written % DEPTH))
        fail(OTHER, $sformatf("word %0d written at entry %0d", written, dut.write_index));
      sent.push_back(write_data);
      written++;
    end

  always @(posedge rd_clk)
    if (read_valid && sent.size() == 0) begin
      fail(OTHER, $sformatf("read_valid with no word left to read (core reset %s)", in_reset ? "asserted" : "released"));
    end else if (read) begin
      if (read_data !== sent[0] && in_reset)
        fail(LATE_WORD, $sformatf("read %h at entry %0d after the core reset's assertion, expected %h",
                                  read_data, taken % DEPTH, sent[0]));
      else if (read_data !== sent[0])
        fail(OTHER, $sformatf("read %h at entry %0d, expected %h", read_data, taken % DEPTH, sent[0]));
      void'(sent.pop_front());
      taken++;
      if (in_reset)
        late_reads++;
    end

  // STEPS

  task automatic set_reading(input logic enable);
    @(negedge rd_clk);
    read_enable = enable;
  endtask

  task automatic add_words(input int count);
    @(negedge wr_clk);
    write_limit = issued + count;
  endtask

  task automatic wait_written();
    for (int cycle = 0; issued < write_limit || write; cycle++) begin
      if (cycle > 4 * DEPTH)
        stop($sformatf("%0d of %0d words issued", issued, write_limit));
      @(posedge wr_clk);
    end
  endtask

  task automatic wait_drained();
    wait_written();
    for (int cycle = 0; sent.size() != 0; cycle++) begin
      if (cycle > 4 * DEPTH)
        stop($sformatf("%0d words not read", sent.size()));
      @(posedge rd_clk);
    end
    repeat (6) @(posedge rd_clk);
  endtask

  // TRIALS

  logic [32:0] snapshot [DEPTH];
  logic [32:0] settled [DEPTH];
  int          edge_index;
  int          first_unread;
  int          unread;
  int          trials;
  int          writes_due;
  int          zero_unread;
  int          most_late_reads;
  int          phase_trials [PHASE_BINS];

  function automatic void compare_storage();
    string state;
    for (int k = 0; k < DEPTH; k++)
      if (k != edge_index && dut.storage[k] !== snapshot[k]) begin
        state = "read";
        if ((k - first_unread + DEPTH) % DEPTH < unread)
          state = "unread";
        fail(state == "unread" ? UNREAD_ENTRY : READ_ENTRY,
             $sformatf("%s entry %0d changed at the write edge from %h to %h, write index %0d, unread %0d from entry %0d",
                       state, k, snapshot[k], dut.storage[k], edge_index, unread, first_unread));
      end
    for (int k = 0; k < DEPTH; k++)
      settled[k] = dut.storage[k];
  endfunction

  function automatic void compare_settled();
    for (int k = 0; k < DEPTH; k++)
      if (dut.storage[k] !== settled[k])
        fail(OTHER, $sformatf("entry %0d changed in the core reset after the write edge from %h to %h",
                              k, settled[k], dut.storage[k]));
  endfunction

  task automatic run_trial(input int start, input int fill, input int burst, input realtime offset,
                           input bit late_driver, input realtime stretch);
    realtime phase;

    trial++;
    read_stretch = stretch;

    // both indices to the start entry
    set_reading(1'b1);
    add_words((start + DEPTH - written % DEPTH) % DEPTH);
    wait_drained();

    // published, unread
    set_reading(1'b0);
    add_words(fill);
    wait_written();
    repeat (6) @(posedge rd_clk);

    // reads and a write burst
    set_reading(1'b1);
    add_words(DEPTH * DEPTH);
    repeat (burst) @(posedge wr_clk);
    #(WRITE_PERIOD - offset);

    // core reset before a write edge
    for (int k = 0; k < DEPTH; k++)
      snapshot[k] = dut.storage[k];
    edge_index = written % DEPTH;
    first_unread = taken % DEPTH;
    unread = sent.size();
    if (write)
      writes_due++;
    if (first_unread + unread > DEPTH)
      zero_unread++;
    phase = $realtime - read_rise;
    phase_trials[phase >= READ_PERIOD ? PHASE_BINS - 1 : int'($floor(phase))]++;
    late_reads = 0;
    in_reset = 1'b1;
    wr_rst_n = 1'b0;

    // The driver's reset falls just after the edge, so that the edge still
    // writes, or halfway to it, so that it does not.
    if (late_driver) begin
      #(offset + DRIVER_LAG);
      driver_rst_n = 1'b0;
    end else begin
      #(offset / 2);
      driver_rst_n = 1'b0;
      #(offset / 2 + DRIVER_LAG);
    end
    compare_storage();
    write_limit = 0;

    #(RESET_LENGTH);
    compare_settled();
    if (late_reads > MOST_LATE_READS)
      fail(OTHER, $sformatf("%0d words read after the core reset's assertion", late_reads));
    if (late_reads > most_late_reads)
      most_late_reads = late_reads;

    // release, restart empty
    wr_rst_n = 1'b1;
    driver_rst_n = 1'b1;
    in_reset = 1'b0;
    sent.delete();
    written = 0;
    taken = 0;
    repeat (12) @(posedge rd_clk);
    add_words(2);
    wait_drained();
    trials++;
  endtask

  initial begin
    int      starts [9] = '{0, 9, 21, 33, 38, 40, 42, 44, 46};
    int      fills [5] = '{4, 8, 2, 16, 36};
    int      bursts [5] = '{6, 4, 9, 5, 3};
    realtime offsets [17] = '{0.05, 0.1, 0.2, 0.35, 0.5, 0.75, 1.0, 1.5, 2.0, 3.0, 4.0,
                              5.0, 6.0, 7.0, 7.5, 7.8, 7.95};
    realtime stretches [7] = '{0.0, 1.373, 2.917, 4.131, 5.779, 7.293, 8.617};
    int      phases_hit;

    repeat (4) @(posedge wr_clk);
    rd_rst_n = 1'b1;
    repeat (4) @(posedge wr_clk);
    #1.3;
    wr_rst_n = 1'b1;
    driver_rst_n = 1'b1;
    repeat (12) @(posedge rd_clk);

    foreach (starts[s])
      foreach (fills[f])
        foreach (offsets[o])
          for (int late = 1; late >= 0; late--)
            run_trial(starts[s], fills[f], bursts[f], offsets[o], late[0], stretches[trial % 7]);

    foreach (phase_trials[b])
      if (phase_trials[b] != 0)
        phases_hit++;
    if (writes_due != trials || zero_unread == 0 || phases_hit != PHASE_BINS)
      fail(OTHER, $sformatf("too little exercised: a write due in %0d of %0d trials, %0d with entry 0 unread, %0d of %0d event phase bins",
                            writes_due, trials, zero_unread, phases_hit, PHASE_BINS));
    $display("trials %0d (entry 0 unread in %0d, %0d of %0d event phases), offsets %0.2f to %0.2f ns, at most %0d words read after the assertion",
             trials, zero_unread, phases_hit, PHASE_BINS, offsets[0], offsets[16], most_late_reads);
    if (failures.sum() != 0) begin
      $display("failures: %0d read entries and %0d unread entries changed, %0d wrong words read after the assertion, %0d others",
               failures[READ_ENTRY], failures[UNREAD_ENTRY], failures[LATE_WORD], failures[OTHER]);
      $display("BENCH FAIL");
    end else begin
      $display("BENCH PASS");
    end
    $finish(0);
  end

  // WATCHDOG

  initial begin
    #(5_000_000.0);
    stop("watchdog: 5 ms of simulated time");
  end

endmodule
