`timescale 1ns / 1ps

package das_frontend_internal_pkg;

  localparam int GATES = 14;
  localparam int GATE_BROADBAND = 0;
  localparam int GATE_FILTER = 1;      // band b at 1 + b
  localparam int GATE_DETECTOR = 6;    // band b at 6 + b
  localparam int GATE_RECORDS = 11;
  localparam int GATE_CONFIG = 12;
  localparam int GATE_EVENT = 13;
  localparam int MACROS = 12;          // broadband 0 and 1, band b at 2 + 2b and 3 + 2b, odd bank odd

  logic  gate_enable [GATES];
  int    gate_pulses [GATES];       // rising edges of each gated clock
  logic  macro_read [MACROS];
  int    gate_probes;
  int    macro_probes;
  int    wrapper_probes;
  int    filter_probes;
  int    holds_checked;
  bit    failed;
  string step = "start";

  function automatic void fail(input string reason);
    if (!failed) begin
      failed = 1'b1;
      $display("BENCH FAIL internal: %s (%s, %0t)", reason, step, $realtime);
      $error("bench failed");
      $finish(0);
    end
  endfunction

  function automatic int find(input string text, input string part);
    for (int k = 0; k + part.len() <= text.len(); k++)
      if (text.substr(k, k + part.len() - 1) == part)
        return k;
    return -1;
  endfunction

  function automatic int band_of(input string path);
    int at;
    at = find(path, "u_band[");
    return at < 0 ? -1 : int'(path.getc(at + 7)) - 48;
  endfunction

endpackage

// PROBES

module das_frontend_gate_probe (
  input logic gate,
  input logic gclk
);

  import das_frontend_internal_pkg::*;

  string path;
  int    unit = -1;

  initial begin
    path = $sformatf("%m");
    if (find(path, "u_broadband_gate") >= 0)
      unit = GATE_BROADBAND;
    else if (find(path, "u_filter_gate") >= 0)
      unit = GATE_FILTER + band_of(path);
    else if (find(path, "u_detector_gate") >= 0)
      unit = GATE_DETECTOR + band_of(path);
    else if (find(path, "u_records_gate") >= 0)
      unit = GATE_RECORDS;
    else if (find(path, "u_config_gate") >= 0)
      unit = GATE_CONFIG;
    else if (find(path, "u_event_gate") >= 0)
      unit = GATE_EVENT;
    if (unit < 0 || unit >= GATES)
      fail($sformatf("clock gate %s not known", path));
    gate_probes++;
  end

  always @(negedge das_frontend_internal_tb.core_clk)
    if (unit >= 0 && unit != GATE_EVENT)
      gate_enable[unit] = gate;

  always @(negedge das_frontend_internal_tb.event_clk)
    if (unit == GATE_EVENT)
      gate_enable[unit] = gate;

  always @(posedge gclk)
    if (unit >= 0)
      gate_pulses[unit]++;

endmodule

module das_frontend_macro_probe (
  input logic men,
  input logic wen,
  input logic ren
);

  import das_frontend_internal_pkg::*;

  string path;
  int    unit = -1;

  initial begin
    path = $sformatf("%m");
    if (find(path, "u_broadband") >= 0)
      unit = 0;
    else if (band_of(path) >= 0)
      unit = 2 + 2 * band_of(path);
    if (find(path, "u_sram_odd") >= 0)
      unit += 1;
    else if (find(path, "u_sram_even") < 0)
      unit = -1;
    if (unit < 0 || unit >= MACROS)
      fail($sformatf("macro %s not known", path));
    macro_probes++;
  end

  always @(negedge das_frontend_internal_tb.core_clk)
    if (unit >= 0)
      macro_read[unit] = men & ren & ~wen;

endmodule

// A flattened design keeps the gate cells but not their wrappers, nor the band
// filters, so the filter probes are missing too.
module das_frontend_wrapper_probe;

  import das_frontend_internal_pkg::*;

  initial wrapper_probes++;

endmodule

module das_frontend_filter_probe (
  input logic        valid,
  input logic [53:0] outputs
);

  import das_frontend_internal_pkg::*;

  logic [53:0] previous;
  bit          running;
  int          band;

  initial begin
    band = band_of($sformatf("%m"));
    filter_probes++;
  end

  always @(negedge das_frontend_internal_tb.core_clk) begin
    if (das_frontend_internal_tb.core_rst_n === 1'b1 && running && valid !== 1'b1 && !failed) begin
      if (outputs !== previous)
        fail($sformatf("band %0d detector inputs changed from %h to %h without a valid cell", band, previous, outputs));
      holds_checked++;
    end
    running = das_frontend_internal_tb.core_rst_n === 1'b1;
    previous = outputs;
  end

endmodule

bind sg13g2_slgcp_1 das_frontend_gate_probe u_probe (.gate(GATE), .gclk(GCLK));

bind RM_IHPSG13_1P_512x64_c2_bm_bist das_frontend_macro_probe u_probe (.men(A_MEN), .wen(A_WEN), .ren(A_REN));

bind clock_gate das_frontend_wrapper_probe u_wrapper_probe ();

bind band_filter das_frontend_filter_probe u_probe (
  .valid  (out_valid),
  .outputs({out_pos, out_energy, out_background, out_loaded, out_zc, out_end})
);

module das_frontend_internal_tb;

  import das_frontend_internal_pkg::*;

  // SIZES

  localparam int BANDS = 5;
  localparam int POSITIONS = 64;
  localparam int FRAME_PULSES = 16;
  localparam int BROADBAND_DRAIN = 9;
  localparam int FILTER_DRAIN = 22;
  localparam int DETECTOR_DRAIN = 42;
  localparam int TEST_MODE_CYCLES = 20;
  localparam int RECORDS_RELEASE_EDGE = 9;  // core edges after the event side leaves reset
  localparam int RECORDS_ASSERT_EDGE = 3;
  localparam int READY_EDGES = 515;
  localparam real EVENT_PERIOD = 10.0;
  localparam real RESET_NS = 80.0;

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
  logic        event_tready = 1'b1;
  logic [31:0] event_tdata;
  logic        event_tlast;
  logic        test_mode = 1'b0;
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
    .scan_en      (1'b0),
    .scan_in      (16'd0),
    .scan_out     (scan_out)
  );

  // RANDOM SAMPLES

  int unsigned seed = 1;
  int unsigned random_state;
  real         core_period = 8.0;

  function automatic int unsigned next_random();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  // CLOCKS

  initial begin
    void'($value$plusargs("period_ns=%f", core_period));
    #0.5;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  initial begin
    #1.3;
    forever #(EVENT_PERIOD / 2.0) event_clk = ~event_clk;
  end

  // PROBE SAMPLES

  // Probes are bound into the clock-gate cells and the macros, the only
  // instances left when the design is flattened for mutants. They sample at
  // the falling edge, and the samples are judged at the next rising edge.
  int  core_edges;
  int  last_issue_edge = -1000;
  int  phase_offset = -1;
  bit  core_running;
  bit  running_sample;
  int  reads_checked;
  int  gate_closes;
  bit  detector_was_open;

  always @(negedge core_clk) begin
    if (core_rst_n !== 1'b1)
      core_running = 1'b0;
    else if (demod_ready === 1'b1)
      core_running = 1'b1;
    running_sample = core_running;
  end

  // MACRO READS AND DRAIN COUNTS

  task automatic check_gate(input string unit, input int index, input int drain, input int since);
    bit expected;
    expected = since < drain;
    if (gate_enable[index] !== expected)
      fail($sformatf("%s gate enable %b at %0d edges after the last issue, expected %b",
                     unit, gate_enable[index], since, expected));
  endtask

  always @(posedge core_clk) begin
    int since;
    int phase;
    if (core_rst_n !== 1'b1)
      phase_offset = -1;
    if (running_sample && !failed) begin
      // A broadband read follows its issue edge directly.
      if (macro_read[0] === 1'b1 || macro_read[1] === 1'b1)
        last_issue_edge = core_edges;
      since = core_edges - last_issue_edge;
      check_gate("broadband", GATE_BROADBAND, BROADBAND_DRAIN, since);
      for (int b = 0; b < BANDS; b++) begin
        check_gate($sformatf("band %0d filter", b), GATE_FILTER + b, FILTER_DRAIN, since);
        check_gate($sformatf("band %0d detector", b), GATE_DETECTOR + b, DETECTOR_DRAIN, since);
      end
      if (detector_was_open && gate_enable[GATE_DETECTOR] === 1'b0)
        gate_closes++;
      detector_was_open = gate_enable[GATE_DETECTOR] === 1'b1;

      // the phase flop restarts with every core reset, so its parity is taken from the first broadband read
      if (phase_offset < 0 && macro_read[0] === 1'b1)
        phase_offset = core_edges & 1;
      if (phase_offset < 0 && macro_read[1] === 1'b1)
        phase_offset = ~core_edges & 1;
      phase = (core_edges + phase_offset) & 1;
      for (int unit = 0; unit < MACROS; unit++) begin
        if (macro_read[unit] === 1'b1) begin
          if ((unit & 1) != phase)
            fail($sformatf("%s macro of %s read in a cycle of phase %0d", unit & 1 ? "odd" : "even",
                           unit < 2 ? "the broadband unit" : $sformatf("band %0d", unit / 2 - 1), phase));
          reads_checked++;
        end
      end
    end
    core_edges++;
  end

  // OUTPUT SLICE GATE DURING A CORE RESET

  int core_reset_event_edges;
  int event_gate_checked;

  // Two synchronizer edges and the enable flop's own edge.
  always @(posedge event_clk) begin
    if (core_reset_event_edges >= 3 && event_rst_n === 1'b1 && !failed) begin
      if (gate_enable[GATE_EVENT] !== 1'b1)
        fail($sformatf("output slice gate closed %0d event edges into a core reset", core_reset_event_edges));
      event_gate_checked++;
    end
    core_reset_event_edges = core_rst_n !== 1'b1 ? core_reset_event_edges + 1 : 0;
  end

  // TEST MODE AND EVENT RESET

  int pulses_before [GATES];
  int expected_pulses;
  int event_edges;
  int event_edges_before;
  int test_mode_checked;
  int records_gate_checked;

  always @(posedge event_clk)
    event_edges++;

  // OUTPUT WORDS

  int summaries;

  always @(posedge event_clk)
    if (event_rst_n === 1'b1 && event_tvalid === 1'b1 && event_tready === 1'b1 && event_tlast === 1'b1)
      summaries++;

  // STREAM DRIVER

  task automatic send(input logic [15:0] data, input bit last, input bit config_beat, input int gap);
    int waited;
    demod_valid = 1'b0;
    repeat (gap) @(negedge core_clk);
    demod_valid = 1'b1;
    demod_data = data;
    demod_last = last;
    demod_config = config_beat;
    waited = 0;
    while (demod_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > 2000)
        fail("demod_ready low for 2000 cycles with a beat offered");
    end
    @(negedge core_clk);
    demod_valid = 1'b0;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [15:0] value);
    send({8'd0, address}, 1'b0, 1'b1, 0);
    send(value, 1'b1, 1'b1, 0);
  endtask

  task automatic sync_pulse();
    for (int k = 0; k < 8; k++)
      send(k % 2 ? 16'h7FFF : 16'h8000, k == 7, 1'b0, k == 0 ? 2 : 0);
  endtask

  // A gap inside every pulse leaves bubbles in the band pipelines and the
  // detector lines.
  task automatic pulse();
    int sample;
    for (int p = 0; p < POSITIONS; p++) begin
      sample = int'(next_random() % 16001) - 8000;
      send(16'(sample), p == POSITIONS - 1, 1'b0, p == 0 ? 2 : (p == 20 ? 3 : 0));
    end
  endtask

  task automatic wait_ready();
    int waited;
    waited = 0;
    while (demod_ready !== 1'b1) begin
      @(negedge core_clk);
      waited++;
      if (waited > READY_EDGES + 10)
        fail("demod_ready still low after the SRAM clear");
    end
  endtask

  task automatic wait_summaries(input int count);
    int waited;
    waited = 0;
    while (summaries < count) begin
      @(negedge core_clk);
      waited++;
      if (waited > 5000)
        fail($sformatf("%0d summaries after 5000 cycles, expected %0d", summaries, count));
    end
  endtask

  // RUN

  initial begin
    void'($value$plusargs("seed=%d", seed));
    random_state = 32'h2545_F491 ^ (seed * 32'h0001_0DCD);
    if (random_state == 0)
      random_state = 1;

    #(RESET_NS);
    core_rst_n = 1'b1;
    event_rst_n = 1'b1;
    wait_ready();

    // pass-through filters, so every band sees the same wide-band energy
    step = "frames";
    for (int b = 0; b < BANDS; b++)
      write_register(8'(16 + 8 * b), 16'(16'h4000 >> b));
    sync_pulse();
    for (int n = 0; n < 2 * FRAME_PULSES; n++)
      pulse();
    wait_summaries(2);
    repeat (200) @(negedge core_clk);

    // test mode on an idle block, scan enable low and both clocks running
    step = "test mode";
    for (int unit = 0; unit < GATES; unit++)
      if (gate_enable[unit] !== 1'b0)
        fail($sformatf("clock gate %0d enabled on an idle block", unit));
    for (int unit = 0; unit < GATES; unit++)
      pulses_before[unit] = gate_pulses[unit];
    event_edges_before = event_edges;
    @(negedge core_clk);
    test_mode = 1'b1;
    repeat (TEST_MODE_CYCLES) @(negedge core_clk);
    test_mode = 1'b0;
    for (int unit = 0; unit < GATES; unit++) begin
      expected_pulses = unit == GATE_EVENT ? event_edges - event_edges_before : TEST_MODE_CYCLES;
      if (gate_pulses[unit] - pulses_before[unit] < expected_pulses - 1)
        fail($sformatf("clock gate %0d passed %0d of %0d clock edges with test_mode high",
                       unit, gate_pulses[unit] - pulses_before[unit], expected_pulses));
      test_mode_checked++;
    end
    repeat (20) @(negedge core_clk);
    for (int unit = 0; unit < GATES; unit++)
      pulses_before[unit] = gate_pulses[unit];
    repeat (20) @(negedge core_clk);
    for (int unit = 0; unit < GATES; unit++)
      if (gate_pulses[unit] != pulses_before[unit])
        fail($sformatf("clock gate %0d still running after test_mode fell", unit));

    // Event reset alone on an idle block. Each edge is judged a quarter period
    // after the falling edge at which the probes sample.
    step = "event reset";
    @(posedge core_clk);
    #(core_period * 0.25);
    event_rst_n = 1'b0;
    for (int edge_count = 1; edge_count <= 10; edge_count++) begin
      @(posedge core_clk);
      #(core_period * 0.75);
      if (edge_count >= RECORDS_ASSERT_EDGE && gate_enable[GATE_RECORDS] !== 1'b1)
        fail($sformatf("records gate closed at core edge %0d of the event reset", edge_count));
    end
    @(posedge core_clk);
    #(core_period * 0.25);
    event_rst_n = 1'b1;
    repeat (2) @(posedge event_clk);
    for (int edge_count = 1; edge_count <= 3 * RECORDS_RELEASE_EDGE; edge_count++) begin
      @(posedge core_clk);
      #(core_period * 0.75);
      if (gate_enable[GATE_RECORDS] !== (edge_count < RECORDS_RELEASE_EDGE))
        fail($sformatf("records gate enable %b at core edge %0d after the event side left reset, expected to fall at edge %0d",
                       gate_enable[GATE_RECORDS], edge_count, RECORDS_RELEASE_EDGE));
      records_gate_checked++;
    end
    repeat (20) @(negedge core_clk);

    // core reset with the FIFO and slice empty and the filters stopped after a last pulse
    step = "core reset";
    if (event_tvalid !== 1'b0 || gate_enable[GATE_EVENT] !== 1'b0)
      fail("output slice still busy before the core reset");
    @(posedge core_clk);
    #(core_period * 0.25);
    core_rst_n = 1'b0;
    #(RESET_NS);
    core_rst_n = 1'b1;
    wait_ready();

    step = "after reset";
    sync_pulse();
    for (int n = 0; n < 3; n++)
      pulse();
    repeat (200) @(negedge core_clk);

    // every check must have had something to judge
    if (gate_probes != GATES || macro_probes != MACROS)
      fail($sformatf("%0d gate probes and %0d macro probes bound", gate_probes, macro_probes));
    if (reads_checked < 1000 || gate_closes < 2 || event_gate_checked < 3 || test_mode_checked != GATES
        || records_gate_checked == 0)
      fail($sformatf("too little exercised: %0d reads, %0d gate closes, %0d event gate samples, %0d gates in test mode",
                     reads_checked, gate_closes, event_gate_checked, test_mode_checked));
    if (wrapper_probes == 0 && filter_probes == 0)
      $display("design flattened: detector input holds not checked");
    else if (filter_probes != BANDS || holds_checked < 1000)
      fail($sformatf("%0d filter probes bound, %0d holds checked", filter_probes, holds_checked));
    if (summaries != 2)
      fail($sformatf("%0d summaries, expected 2", summaries));
    if (!failed) begin
      $display("reads %0d, gate closes %0d, holds %0d, event gate samples %0d, records gate samples %0d",
               reads_checked, gate_closes, holds_checked, event_gate_checked, records_gate_checked);
      $display("BENCH PASS");
      $finish(0);
    end
  end

  // WATCHDOG

  initial begin
    #(2_000_000.0);
    fail("watchdog: 2 ms of simulated time");
  end

endmodule
