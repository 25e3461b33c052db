// ----------------------------------------------------------------------------
// vgm_tb.sv: self-checking top-level testbench
// ----------------------------------------------------------------------------
`timescale 1ns / 1ps

module vgm_tb;

  import vgm_pkg::*;
  import vgm_tb_pkg::*;

  // --------------------------------------------------------------------------
  // Design under test
  // --------------------------------------------------------------------------

  logic             clk_core;
  logic             rst_core_n;
  logic             axi_aclk;
  logic             axi_aresetn;
  logic [16:0]      s_axi_awaddr;
  logic             s_axi_awvalid;
  logic             s_axi_awready;
  logic [31:0]      s_axi_wdata;
  logic [3:0]       s_axi_wstrb;
  logic             s_axi_wvalid;
  logic             s_axi_wready;
  logic [1:0]       s_axi_bresp;
  logic             s_axi_bvalid;
  logic             s_axi_bready;
  logic [16:0]      s_axi_araddr;
  logic             s_axi_arvalid;
  logic             s_axi_arready;
  logic [31:0]      s_axi_rdata;
  logic [1:0]       s_axi_rresp;
  logic             s_axi_rvalid;
  logic             s_axi_rready;
  logic             trigger;
  logic [3:0][15:0] dac_data;
  logic [3:0]       dac_gate;
  logic [3:0]       dac_valid;
  logic             scan_en;
  logic             test_mode;
  logic [19:0]      scan_in;
  logic [19:0]      scan_out;

  // one top or the other, by the define of the design file
`ifdef VGM_W512
  vgm_top_w512 dut (
`else
  vgm_top dut (
`endif
    .clk_core      (clk_core),
    .rst_core_n    (rst_core_n),
    .axi_aclk      (axi_aclk),
    .axi_aresetn   (axi_aresetn),
    .s_axi_awaddr  (s_axi_awaddr),
    .s_axi_awvalid (s_axi_awvalid),
    .s_axi_awready (s_axi_awready),
    .s_axi_wdata   (s_axi_wdata),
    .s_axi_wstrb   (s_axi_wstrb),
    .s_axi_wvalid  (s_axi_wvalid),
    .s_axi_wready  (s_axi_wready),
    .s_axi_bresp   (s_axi_bresp),
    .s_axi_bvalid  (s_axi_bvalid),
    .s_axi_bready  (s_axi_bready),
    .s_axi_araddr  (s_axi_araddr),
    .s_axi_arvalid (s_axi_arvalid),
    .s_axi_arready (s_axi_arready),
    .s_axi_rdata   (s_axi_rdata),
    .s_axi_rresp   (s_axi_rresp),
    .s_axi_rvalid  (s_axi_rvalid),
    .s_axi_rready  (s_axi_rready),
    .trigger       (trigger),
    .dac0_data     (dac_data[0]),
    .dac0_gate     (dac_gate[0]),
    .dac0_valid    (dac_valid[0]),
    .dac1_data     (dac_data[1]),
    .dac1_gate     (dac_gate[1]),
    .dac1_valid    (dac_valid[1]),
    .dac2_data     (dac_data[2]),
    .dac2_gate     (dac_gate[2]),
    .dac2_valid    (dac_valid[2]),
    .dac3_data     (dac_data[3]),
    .dac3_gate     (dac_gate[3]),
    .dac3_valid    (dac_valid[3]),
    .scan_en       (scan_en),
    .test_mode     (test_mode),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // --------------------------------------------------------------------------
  // Verdict
  // --------------------------------------------------------------------------

  int    core_edge;
  int    watchdog_cycles;
  int    errors;
  int    monitor_errors;
  int    monitor_writes;
  int    monitor_reads;
  int    model_notes;
  string test_name;

  initial begin
    errors      = 0;
    model_notes = 0;
  end

  function automatic void fail(string check, string detail);
    errors = errors + 1;
    if (errors <= 60) $display("ERROR %s at edge %0d: %s", check, core_edge, detail);
  endfunction

  function automatic int error_mark();
    return errors + monitor_errors;
  endfunction

  function automatic void report_check(string name, int mark, bit covered, string missing = "");
    if (!covered) begin
      errors = errors + 1;
      $display("CHECK %s FAIL: %s", name, missing);
    end else if (error_mark() != mark) begin
      $display("CHECK %s FAIL: %0d errors", name, error_mark() - mark);
    end else begin
      $display("CHECK %s ok", name);
    end
  endfunction

  task automatic finish_bench();
    $display("RUN %s: %0d edges, %0d writes and %0d reads taken", test_name, core_edge, monitor_writes, monitor_reads);
    if (model_notes > 0) $display("NOTE %0d word slots where the testbench model and the case differ", model_notes);
    if (error_mark() == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors (%0d from the AXI4-Lite monitor)", test_name, error_mark(), monitor_errors);
      $error("%s failed", test_name);
    end
    $finish;
  endtask

  // --------------------------------------------------------------------------
  // Clocks
  // --------------------------------------------------------------------------

  real period_ns;
  real axi_offset_ns;

  // Edge E is the clk_core rising edge after which core_edge equals E. Each
  // axi_aclk rising edge follows an odd core edge by axi_offset_ns.
  initial begin
    period_ns     = 7.518;
    axi_offset_ns = 0.25;
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("axi_offset_ns=%f", axi_offset_ns));
    clk_core  = 1'b0;
    axi_aclk  = 1'b0;
    core_edge = 0;
    #(period_ns / 2.0);
    forever begin
      clk_core  = 1'b1;
      core_edge = core_edge + 1;
      sram_clock_edge = core_edge;
      if (axi_offset_ns > 0.0) #(axi_offset_ns);
      axi_aclk = ~axi_aclk;
      #(period_ns / 2.0 - axi_offset_ns);
      clk_core = 1'b0;
      #(period_ns / 2.0);
    end
  end

  task automatic wait_cycles(int count);
    repeat (count) @(negedge clk_core);
  endtask

  task automatic wait_edge(int edge_number);
    while (core_edge < edge_number) @(negedge clk_core);
  endtask

  // --------------------------------------------------------------------------
  // Scoreboard, model and random numbers
  // --------------------------------------------------------------------------

  vgm_random rng;
  vgm_mirror mirror;
  vgm_model  model;
  vgm_model  review;

  task automatic make_objects(int seed);
    rng    = new(seed);
    mirror = new();
    model  = new(mirror);
    review = new(mirror);
  endtask

  // --------------------------------------------------------------------------
  // Resets and other inputs
  // --------------------------------------------------------------------------

  // core_reset_fall is the edge after which rst_core_n went low, and so on
  int core_reset_fall;
  int core_reset_rise;
  int axi_reset_fall;
  int axi_reset_rise;
  bit rules_on;
  bit run_possible;

  initial begin
    rst_core_n      = 1'b0;
    axi_aresetn     = 1'b0;
    trigger         = 1'b0;
    scan_en         = 1'b0;
    test_mode       = 1'b0;
    scan_in         = '0;
    s_axi_awaddr    = '0;
    s_axi_awvalid   = 1'b0;
    s_axi_wdata     = '0;
    s_axi_wstrb     = '0;
    s_axi_wvalid    = 1'b0;
    s_axi_bready    = 1'b0;
    s_axi_araddr    = '0;
    s_axi_arvalid   = 1'b0;
    s_axi_rready    = 1'b0;
    core_reset_fall = 0;
    core_reset_rise = -1;
    axi_reset_fall  = 0;
    axi_reset_rise  = -1;
    rules_on        = 1'b0;
    run_possible    = 1'b0;
  end

  localparam int CORE_RESET_CYCLES = 24;
  localparam int AXI_RESET_CYCLES  = 12;

  task automatic reset_core_assert();
    rst_core_n      = 1'b0;
    core_reset_fall = core_edge;
    run_possible    = 1'b0;
  endtask

  task automatic reset_core_release();
    rst_core_n      = 1'b1;
    core_reset_rise = core_edge;
  endtask

  task automatic reset_axi_assert();
    axi_aresetn    = 1'b0;
    axi_reset_fall = core_edge;
    s_axi_awvalid  = 1'b0;
    s_axi_wvalid   = 1'b0;
    s_axi_arvalid  = 1'b0;
    s_axi_bready   = 1'b0;
    s_axi_rready   = 1'b0;
  endtask

  task automatic reset_axi_release();
    axi_aresetn    = 1'b1;
    axi_reset_rise = core_edge;
  endtask

  // A reset edge is placed at a random point inside the low phase of
  // clk_core, away from every rising edge of either clock.
  task automatic reset_jitter();
    #(0.2 + 0.1 * rng.below(28));
  endtask

  task automatic reset_both_plain();
    @(negedge clk_core);
    reset_core_assert();
    reset_axi_assert();
    wait_cycles(CORE_RESET_CYCLES);
    reset_core_release();
    reset_axi_release();
    mirror.core_reset();
    model_reset();
    wait_cycles(20);
  endtask

  // The core domain leaves reset a fixed number of edges after the release,
  // so the parity of the release edge sets the vector phase against
  // axi_aclk. The first reset of every run is released after an even edge.
  task automatic reset_core_parity(int parity);
    @(negedge clk_core);
    reset_core_assert();
    wait_cycles(CORE_RESET_CYCLES);
    if (core_edge % 2 != parity) wait_cycles(1);
    reset_core_release();
    mirror.core_reset();
    model_reset();
    wait_cycles(20);
  endtask

  task automatic pulse_trigger(output int trigger_edge);
    @(negedge clk_core);
    run_possible = 1'b1;
    trigger      = 1'b1;
    trigger_edge = core_edge + 1;
    wait_cycles(2);
    trigger = 1'b0;
  endtask

  // --------------------------------------------------------------------------
  // DAC outputs and expected streams
  // --------------------------------------------------------------------------

  localparam int RING           = 16384;
  localparam int EXPECTED_LINES = 262144;
  localparam int CHECK_SLOTS    = 16;

  // one entry per edge: {valid, gate, data} of partition p in bits 18p+17:18p
  logic [71:0] observed [RING];
  bit          valid_seen;
  logic [3:0]  last_valid;
  logic [3:0]  last_gate;

  // checks of the expected file, one slot for each trigger in flight
  logic [67:0] case_expected  [EXPECTED_LINES];
  string       case_name;
  int          checks_active;
  bit          check_active   [CHECK_SLOTS];
  int          check_trigger  [CHECK_SLOTS];
  int          check_base     [CHECK_SLOTS];
  int          check_count    [CHECK_SLOTS];
  int          check_first    [CHECK_SLOTS];
  int          check_position [CHECK_SLOTS];
  int          check_bad      [CHECK_SLOTS];
  int          check_last     [CHECK_SLOTS][4][2];

  // workload figures
  int          figure_interval;
  int          figure_latency;
  int          figure_lines;
  int          virus_start_ns;
  int          virus_end_ns;

  // reader reads seen at the waveform SRAMs, and the words of the run
  localparam int WAVE_SRAMS = 6;

  int          latency_slot;
  int          latency_trigger;
  int          latency_words [$];
  int          reader_edges [$];
  int          reader_addresses [$];
  bit          sram_coefficient [$];

  // edges at which the lines of the timed run are seen on the DAC ports
  localparam int LATENCY_REACH = 4;

  int          latency_first;
  int          latency_base;
  int          latency_count;
  int          latency_position;
  int          latency_offset;
  int          latency_unseen;
  int          latency_offsets [2 * LATENCY_REACH + 1];

  initial begin
    valid_seen      = 1'b0;
    last_valid      = '0;
    last_gate       = '0;
    checks_active   = 0;
    figure_interval = 0;
    figure_latency  = 0;
    figure_lines    = 0;
    latency_slot    = -1;
    latency_trigger = 0;
    latency_first   = -1;
    latency_count   = 0;
    sram_record     = 1'b0;
    case_name       = "";
    for (int c = 0; c < CHECK_SLOTS; c++) check_active[c] = 1'b0;
  end

  function automatic logic [71:0] observed_at(int edge_number);
    return observed[edge_number % RING];
  endfunction

  function automatic logic [67:0] observed_line(int edge_number, output bit all_valid);
    logic [71:0] sample;
    logic [67:0] line;

    sample    = observed_at(edge_number);
    all_valid = 1'b1;
    for (int p = 0; p < 4; p++) begin
      line[17 * p +: 17] = sample[18 * p +: 17];
      if (!sample[18 * p + 17]) all_valid = 1'b0;
    end
    return line;
  endfunction

  task automatic wait_observed(int edge_number);
    while (core_edge <= edge_number) @(negedge clk_core);
  endtask

  // one line of a check, with the gap of each gate
  function automatic void expected_line(int slot);
    int          edge_number;
    int          position;
    logic [67:0] line;
    bit          all_valid;
    logic [71:0] sample;
    int          gate;

    position    = check_position[slot];
    edge_number = check_first[slot] + position;
    line        = observed_line(edge_number, all_valid);
    if (!all_valid || line != case_expected[check_base[slot] + position]) begin
      check_bad[slot] = check_bad[slot] + 1;
      if (check_bad[slot] <= 8) begin
        fail("dac_stream", $sformatf("%s line %0d (trigger %0d, first sample %0d): got %h valid %0d, expected %h",
                                     case_name, check_base[slot] + position, check_trigger[slot], check_first[slot],
                                     line, all_valid, case_expected[check_base[slot] + position]));
      end
    end

    sample = observed_at(edge_number);
    for (int p = 0; p < 4; p++) begin
      if (sample[18 * p + 17]) begin
        gate = int'(sample[18 * p + 16]);
        if (check_last[slot][p][gate] >= 0 && edge_number - check_last[slot][p][gate] > figure_interval) begin
          figure_interval = edge_number - check_last[slot][p][gate];
        end
        check_last[slot][p][gate] = edge_number;
      end
    end
    check_position[slot]   = position + 1;
  endfunction

  // Latency of one line of the timed run, from the read of its word (the
  // n-th reader read since the trigger for word n) to the edge at which the
  // line is seen on the ports. The search starts at the offset of the line
  // before, since many lines equal the line two edges away and the nearest
  // match would then belong to another sample time. A line not seen within
  // LATENCY_REACH edges is timed at its expected edge and counted.
  function automatic void latency_line();
    int          position;
    int          expected_edge;
    int          seen_edge;
    int          offset;
    int          latency;
    logic [67:0] line;
    bit          all_valid;
    bit          found;

    position      = latency_position;
    expected_edge = latency_first + position;
    seen_edge     = expected_edge;
    found         = 1'b0;
    for (int distance = 0; distance <= 2 * LATENCY_REACH && !found; distance++) begin
      for (int sign = 1; sign >= -1 && !found; sign -= 2) begin
        offset = latency_offset + sign * distance;
        if (offset >= -LATENCY_REACH && offset <= LATENCY_REACH && !(distance == 0 && sign < 0)) begin
          line = observed_line(expected_edge + offset, all_valid);
          if (all_valid && line == case_expected[latency_base + position]) begin
            found          = 1'b1;
            seen_edge      = expected_edge + offset;
            latency_offset = offset;
          end
        end
      end
    end
    if (found) latency_offsets[seen_edge - expected_edge + LATENCY_REACH]++;
    else latency_unseen++;

    if (position / 8 < latency_words.size()) begin
      if (position / 8 < reader_edges.size()) begin
        latency = seen_edge - reader_edges[position / 8];
        if (latency > figure_latency) figure_latency = latency;
        figure_lines = figure_lines + 1;
      end else if (position % 8 == 0) begin
        fail("latency_read", $sformatf("no read of word %0d of the run seen at the waveform SRAMs", position / 8));
      end
    end
    latency_position = position + 1;
  endfunction

  always @(negedge clk_core) begin
    observed[core_edge % RING] = dac_sample();

    if (rules_on) begin

      // valid known and alike in all partitions
      if ($isunknown(dac_valid) || !(dac_valid == 4'b0000 || dac_valid == 4'b1111)) begin
        fail("dac_valid_alike", $sformatf("dac valid %b", dac_valid));
      end

      // outputs during the core reset
      if (core_reset_fall > core_reset_rise && core_edge > core_reset_fall + 5) begin
        if (dac_valid != 4'b0000 || dac_data != '0) begin
          fail("dac_reset_zero", $sformatf("valid %b data %h during the core reset", dac_valid, dac_data));
        end
        valid_seen = 1'b0;
      end

      // valid rises within 16 cycles and stays high
      if (core_reset_rise > core_reset_fall) begin
        if (dac_valid == 4'b1111) valid_seen = 1'b1;
        if (core_edge >= core_reset_rise + 16 && dac_valid != 4'b1111) begin
          fail("dac_valid_rise", $sformatf("valid %b %0d cycles after the core reset", dac_valid, core_edge - core_reset_rise));
        end else if (valid_seen && dac_valid != 4'b1111) begin
          fail("dac_valid_held", $sformatf("valid %b dropped", dac_valid));
        end
      end

      // gate tag alike and alternating
      if (dac_valid == 4'b1111) begin
        if ($isunknown(dac_gate) || !(dac_gate == 4'b0000 || dac_gate == 4'b1111)) begin
          fail("dac_gate_alike", $sformatf("gate %b", dac_gate));
        end
        if (last_valid == 4'b1111 && dac_gate == last_gate) begin
          fail("dac_gate_alternates", $sformatf("gate %b twice", dac_gate));
        end
        if ($isunknown(dac_data)) fail("dac_data_known", "unknown sample");
        if (!run_possible && core_reset_rise > core_reset_fall && dac_data != '0) begin
          fail("dac_zero_before_run", $sformatf("data %h before any run", dac_data));
        end
      end
    end
    last_valid = dac_valid;
    last_gate  = dac_gate;

    // expected streams, the first sample at T+20 or T+21 with gate 0
    for (int slot = 0; slot < CHECK_SLOTS; slot++) begin
      if (check_active[slot]) begin
        if (check_first[slot] < 0 && core_edge > check_trigger[slot] + 21) begin
          check_first[slot] = check_trigger[slot] + 20 + int'(observed_at(check_trigger[slot] + 20)[16]);
        end
        while (check_first[slot] >= 0 && check_position[slot] < check_count[slot]
               && check_first[slot] + check_position[slot] < core_edge) begin
          expected_line(slot);
        end
        if (check_position[slot] == check_count[slot]) begin
          if (check_bad[slot] > 8) begin
            fail("dac_stream", $sformatf("%s: %0d lines differ after trigger %0d", case_name, check_bad[slot], check_trigger[slot]));
          end
          check_active[slot] = 1'b0;
          checks_active      = checks_active - 1;
        end
      end
    end

    // timed run, each line once its whole window is seen
    if (latency_slot >= 0 && latency_first < 0 && check_first[latency_slot] >= 0) begin
      latency_first = check_first[latency_slot];
      latency_base  = check_base[latency_slot];
      latency_count = check_count[latency_slot];
    end
    while (latency_first >= 0 && latency_position < latency_count
           && latency_first + latency_position + LATENCY_REACH < core_edge) begin
      latency_line();
    end
  end

  // Outputs change only at a rising edge of their own clock. A reset edge
  // falls inside a clock phase, so an asynchronous path to an output shows
  // here.
  realtime core_rise_time;
  realtime axi_rise_time;

  initial begin
    core_rise_time = 0.0;
    axi_rise_time  = 0.0;
  end

  always @(posedge clk_core) core_rise_time = $realtime;
  always @(posedge axi_aclk) axi_rise_time = $realtime;

  always @(dac_data or dac_gate or dac_valid) begin
    if (rules_on && $realtime != core_rise_time) fail("dac_output_edge", $sformatf("DAC output changed at %0t", $realtime));
  end

  always @(s_axi_awready or s_axi_wready or s_axi_bvalid or s_axi_bresp or s_axi_arready or s_axi_rvalid
           or s_axi_rdata or s_axi_rresp) begin
    if (rules_on && $realtime != axi_rise_time) fail("axi_output_edge", $sformatf("AXI4-Lite output changed at %0t", $realtime));
  end

  function automatic logic [71:0] dac_sample();
    logic [71:0] sample;

    for (int p = 0; p < 4; p++) sample[18 * p +: 18] = {dac_valid[p], dac_gate[p], dac_data[p]};
    return sample;
  endfunction

  function automatic int start_expected_check(int trigger_edge, int base, int count);
    for (int slot = 0; slot < CHECK_SLOTS; slot++) begin
      if (!check_active[slot]) begin
        check_trigger[slot]  = trigger_edge;
        check_base[slot]     = base;
        check_count[slot]    = count;
        check_first[slot]    = -1;
        check_position[slot] = 0;
        check_bad[slot]      = 0;
        for (int p = 0; p < 4; p++) begin
          check_last[slot][p][0] = -1;
          check_last[slot][p][1] = -1;
        end
        check_active[slot] = 1'b1;
        checks_active      = checks_active + 1;
        return slot;
      end
    end
    fail("case_checks", "more triggers in flight than check slots");
    return -1;
  endfunction

  // --------------------------------------------------------------------------
  // Waveform SRAM reads
  // --------------------------------------------------------------------------

  // A reader read is one edge at which all six waveform SRAMs take the same
  // address. An AXI4-Lite access takes one of them.
  function automatic void drain_sram_reads();
    int edge_number;
    int address;
    int count;
    bit same;

    while (sram_read_edge.size() > 0) begin
      edge_number = sram_read_edge[0];
      address     = -1;
      count       = 0;
      same        = 1'b1;
      while (sram_read_edge.size() > 0 && sram_read_edge[0] == edge_number) begin
        if (!sram_coefficient[sram_read_instance[0]]) begin
          if (address >= 0 && sram_read_address[0] != address) same = 1'b0;
          address = sram_read_address[0];
          count   = count + 1;
        end
        void'(sram_read_edge.pop_front());
        void'(sram_read_address.pop_front());
        void'(sram_read_instance.pop_front());
      end
      if (count == WAVE_SRAMS && same) begin
        reader_edges.push_back(edge_number);
        reader_addresses.push_back(address);
      end else if (count > 1) begin
        fail("latency_read", $sformatf("%0d waveform SRAMs read at edge %0d, %s", count, edge_number,
                                       same ? "one address" : "different addresses"));
      end
    end
  endfunction

  always @(negedge clk_core) if (sram_record) drain_sram_reads();

  // Start the log at a trigger: the words that the run reads, from the
  // table and program as it starts.
  function automatic void latency_start(int trigger_edge);
    vgm_model    walker;
    int          entry_index;
    int          start_word;
    int          length;
    int          set_index;
    int          waveform;

    sram_coefficient.delete();
    waveform = 0;
    foreach (sram_paths[i]) begin
      sram_coefficient.push_back(coefficient_sram(sram_paths[i]));
      if (!coefficient_sram(sram_paths[i])) waveform = waveform + 1;
    end
    if (waveform != WAVE_SRAMS) begin
      fail("latency_probe", $sformatf("%0d waveform SRAMs log their reads, expected %0d: the SRAM models of tb/models are not in use",
                                      waveform, WAVE_SRAMS));
      return;
    end

    walker = new(mirror);
    walker.start(mirror.program_reg);
    latency_words.delete();
    while (latency_words.size() < 65536 && walker.next(entry_index, start_word, length, set_index)) begin
      for (int i = 0; i < length; i++) latency_words.push_back((start_word + i) % WAVE_WORDS);
    end
    sram_read_edge.delete();
    sram_read_address.delete();
    sram_read_instance.delete();
    reader_edges.delete();
    reader_addresses.delete();
    latency_first    = -1;
    latency_count    = 0;
    latency_position = 0;
    latency_offset   = 0;
    latency_unseen   = 0;
    foreach (latency_offsets[i]) latency_offsets[i] = 0;
    latency_trigger  = trigger_edge;
    sram_record      = 1'b1;
  endfunction

  // The reads in the order of the run's words, the first at T+11 or T+12
  function automatic void latency_finish();
    int wrong;

    if (!sram_record) return;
    sram_record = 1'b0;
    drain_sram_reads();
    $display("LATENCY %0d words in the run, %0d reader reads seen at the waveform SRAMs, the first at T+%0d",
             latency_words.size(), reader_edges.size(), (reader_edges.size() > 0) ? reader_edges[0] - latency_trigger : -1);
    if (reader_edges.size() < latency_words.size()) begin
      fail("latency_read", $sformatf("%0d reader reads for %0d words", reader_edges.size(), latency_words.size()));
    end
    if (reader_edges.size() > 0 && (reader_edges[0] - latency_trigger < 11 || reader_edges[0] - latency_trigger > 12)) begin
      fail("first_read_edge", $sformatf("first word read at T+%0d", reader_edges[0] - latency_trigger));
    end
    wrong = 0;
    for (int n = 0; n < latency_words.size() && n < reader_edges.size(); n++) begin
      if (reader_addresses[n] != latency_words[n]) begin
        wrong = wrong + 1;
        if (wrong <= 4) fail("latency_read", $sformatf("read %0d at edge %0d took address %0d, word %0d of the run is %0d",
                                                       n, reader_edges[n], reader_addresses[n], n, latency_words[n]));
      end
    end
    latency_slot = -1;
  endfunction

  // where the lines of the timed run were seen, against their expected edges
  function automatic void latency_report();
    string seen;

    if (latency_first < 0) return;
    seen = "";
    foreach (latency_offsets[i]) begin
      if (latency_offsets[i] > 0) begin
        seen = {seen, $sformatf(" %0d at %s%0d", latency_offsets[i], (i >= LATENCY_REACH) ? "+" : "", i - LATENCY_REACH)};
      end
    end
    $display("LATENCY %0d lines of the run searched at the DAC ports, %0d timed from a read, offset from the expected edge:%s",
             latency_position, figure_lines, (seen == "") ? " none" : seen);
    if (latency_unseen > 0) begin
      $display("NOTE %0d lines of the timed run not seen within %0d edges of the expected edge, timed at that edge",
               latency_unseen, LATENCY_REACH);
    end
  endfunction

  // --------------------------------------------------------------------------
  // AXI4-Lite protocol monitor
  // --------------------------------------------------------------------------

  vgm_tb_axi_monitor u_monitor (
    .axi_aclk     (axi_aclk),
    .axi_aresetn  (axi_aresetn),
    .rst_core_n   (rst_core_n),
    .enable       (rules_on),
    .awaddr       (s_axi_awaddr),
    .awvalid      (s_axi_awvalid),
    .awready      (s_axi_awready),
    .wdata        (s_axi_wdata),
    .wstrb        (s_axi_wstrb),
    .wvalid       (s_axi_wvalid),
    .wready       (s_axi_wready),
    .bresp        (s_axi_bresp),
    .bvalid       (s_axi_bvalid),
    .bready       (s_axi_bready),
    .araddr       (s_axi_araddr),
    .arvalid      (s_axi_arvalid),
    .arready      (s_axi_arready),
    .rdata        (s_axi_rdata),
    .rresp        (s_axi_rresp),
    .rvalid       (s_axi_rvalid),
    .rready       (s_axi_rready),
    .errors       (monitor_errors),
    .writes_taken (monitor_writes),
    .reads_taken  (monitor_reads)
  );

  // --------------------------------------------------------------------------
  // AXI4-Lite master
  // --------------------------------------------------------------------------

  typedef struct packed {
    logic [1:0]  resp;
    logic [31:0] data;
    bit          done;
    bit          aborted;
    bit          timeout;
    int          request_edge;
    int          taken_edge;
    int          valid_edge;
    int          response_edge;
  } axi_result_t;

  bit          axi_random;
  int          axi_hold_cycles;
  int          axi_timeout_cycles;
  real         axi_drive_time;
  bit          write_request;
  logic [16:0] write_address;
  logic [31:0] write_data;
  logic [3:0]  write_strobe;
  axi_result_t write_outcome;
  bit          read_request;
  logic [16:0] read_address;
  axi_result_t read_outcome;

  // Inputs change at the clk_core falling edge inside the first half of an
  // axi_aclk cycle, away from the edges of both clocks.
  task automatic axi_drive_point();
    if ($realtime != axi_drive_time) begin
      @(posedge axi_aclk);
      @(negedge clk_core);
    end
    while (!axi_aresetn) begin
      @(posedge axi_aclk);
      @(negedge clk_core);
    end
    axi_drive_time = $realtime;
  endtask

  task automatic axi_next_cycle();
    @(negedge clk_core);
    axi_drive_time = $realtime;
  endtask

  // write channel engine
  initial begin
    int aw_delay;
    int w_delay;
    int b_delay;
    bit b_early;
    int cycle;
    int b_waited;
    bit aw_done;
    bit w_done;

    axi_random         = 1'b0;
    axi_hold_cycles    = -1;
    axi_timeout_cycles = 200;
    axi_drive_time     = -1.0;
    write_request      = 1'b0;
    forever begin
      wait (write_request);
      write_outcome = '0;
      aw_delay      = 0;
      w_delay       = 0;
      b_delay       = 0;
      b_early       = 1'b1;
      if (axi_random) begin
        case (rng.below(3))
          1: w_delay = rng.range(1, 3);
          2: aw_delay = rng.range(1, 3);
          default: ;
        endcase
        b_early = rng.below(2) == 0;
        b_delay = rng.below(4);
      end
      // fixed response hold
      if (axi_hold_cycles >= 0) begin
        b_early = 1'b0;
        b_delay = axi_hold_cycles;
      end

      axi_drive_point();
      write_outcome.request_edge = core_edge;
      aw_done      = 1'b0;
      w_done       = 1'b0;
      cycle        = 0;
      b_waited     = 0;
      s_axi_bready = b_early;
      forever begin
        if (!aw_done && cycle >= aw_delay) begin
          s_axi_awaddr  = write_address;
          s_axi_awvalid = 1'b1;
        end
        if (!w_done && cycle >= w_delay) begin
          s_axi_wdata  = write_data;
          s_axi_wstrb  = write_strobe;
          s_axi_wvalid = 1'b1;
        end

        if (decode(write_address).region == REGION_CTRL && write_data[CTRL_START] && write_strobe[0]) run_possible = 1'b1;
        @(posedge axi_aclk);
        if (!axi_aresetn) begin
          write_outcome.aborted = 1'b1;
        end else begin
          if (s_axi_awvalid && s_axi_awready) begin
            aw_done                  = 1'b1;
            write_outcome.taken_edge = core_edge;
          end
          if (s_axi_wvalid && s_axi_wready) w_done = 1'b1;
          if (s_axi_bvalid && write_outcome.valid_edge == 0) write_outcome.valid_edge = core_edge;
          if (s_axi_bvalid && s_axi_bready) begin
            write_outcome.resp          = s_axi_bresp;
            write_outcome.done          = 1'b1;
            write_outcome.response_edge = core_edge;
          end else if (s_axi_bvalid) begin
            b_waited = b_waited + 1;
          end
        end

        axi_next_cycle();
        if (aw_done) s_axi_awvalid = 1'b0;
        if (w_done) s_axi_wvalid = 1'b0;
        if (write_outcome.done || write_outcome.aborted) break;
        if (!b_early && b_waited >= b_delay && write_outcome.valid_edge != 0) s_axi_bready = 1'b1;
        cycle = cycle + 1;
        if (cycle > axi_timeout_cycles) begin
          write_outcome.timeout = 1'b1;
          fail("axi_timeout", $sformatf("write to %h not answered", write_address));
          break;
        end
      end
      s_axi_awvalid = 1'b0;
      s_axi_wvalid  = 1'b0;
      s_axi_bready  = 1'b0;
      write_request = 1'b0;
    end
  end

  // read channel engine
  initial begin
    int r_delay;
    bit r_early;
    int cycle;
    int r_waited;
    bit ar_done;

    read_request = 1'b0;
    forever begin
      wait (read_request);
      read_outcome = '0;
      r_delay      = 0;
      r_early      = 1'b1;
      if (axi_random) begin
        r_early = rng.below(2) == 0;
        r_delay = rng.below(4);
      end
      // fixed response hold
      if (axi_hold_cycles >= 0) begin
        r_early = 1'b0;
        r_delay = axi_hold_cycles;
      end

      axi_drive_point();
      read_outcome.request_edge = core_edge;
      ar_done      = 1'b0;
      cycle        = 0;
      r_waited     = 0;
      s_axi_rready = r_early;
      forever begin
        if (!ar_done) begin
          s_axi_araddr  = read_address;
          s_axi_arvalid = 1'b1;
        end

        @(posedge axi_aclk);
        if (!axi_aresetn) begin
          read_outcome.aborted = 1'b1;
        end else begin
          if (s_axi_arvalid && s_axi_arready) begin
            ar_done                 = 1'b1;
            read_outcome.taken_edge = core_edge;
          end
          if (s_axi_rvalid && read_outcome.valid_edge == 0) read_outcome.valid_edge = core_edge;
          if (s_axi_rvalid && s_axi_rready) begin
            read_outcome.resp          = s_axi_rresp;
            read_outcome.data          = s_axi_rdata;
            read_outcome.done          = 1'b1;
            read_outcome.response_edge = core_edge;
          end else if (s_axi_rvalid) begin
            r_waited = r_waited + 1;
          end
        end

        axi_next_cycle();
        if (ar_done) s_axi_arvalid = 1'b0;
        if (read_outcome.done || read_outcome.aborted) break;
        if (!r_early && r_waited >= r_delay && read_outcome.valid_edge != 0) s_axi_rready = 1'b1;
        cycle = cycle + 1;
        if (cycle > axi_timeout_cycles) begin
          read_outcome.timeout = 1'b1;
          fail("axi_timeout", $sformatf("read of %h not answered", read_address));
          break;
        end
      end
      s_axi_arvalid = 1'b0;
      s_axi_rready  = 1'b0;
      read_request  = 1'b0;
    end
  end

  task automatic axi_write(input logic [16:0] address, input logic [31:0] data, input logic [3:0] strobe,
                           output axi_result_t result);
    write_address = address;
    write_data    = data;
    write_strobe  = strobe;
    write_request = 1'b1;
    wait (!write_request);
    result = write_outcome;
  endtask

  task automatic axi_read(input logic [16:0] address, output axi_result_t result);
    read_address = address;
    read_request = 1'b1;
    wait (!read_request);
    result = read_outcome;
  endtask

  // Checked accesses go through one process, so that the checks are
  // compiled once and not at every call.
  typedef enum int {
    ACCESS_WRITE,
    ACCESS_READ_COMPARE,
    ACCESS_READ_EXPECT
  } access_kind_t;

  bit           access_request;
  axi_result_t  access_result;
  int           latency_mode;
  int           latency_idle [5][2];
  int           latency_busy [5][2];
  access_kind_t access_kind;
  logic [16:0]  access_address;
  logic [31:0]  access_data;
  logic [3:0]   access_strobe;
  logic [31:0]  access_mask;
  string        access_check;

  initial begin
    axi_result_t result;
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0]  resp;

    access_request = 1'b0;
    latency_mode   = 0;
    for (int c = 0; c < 5; c++) begin
      for (int w = 0; w < 2; w++) begin
        latency_idle[c][w] = 0;
        latency_busy[c][w] = 0;
      end
    end
    forever begin
      wait (access_request);
      case (access_kind)

        // write with the response that the address map gives
        ACCESS_WRITE: begin
          axi_write(access_address, access_data, access_strobe, result);
          if (!result.done) begin
            fail(access_check, $sformatf("write %h to %h not completed", access_data, access_address));
          end else if (!mirror.response_ok(access_address, result.resp)) begin
            fail(access_check, $sformatf("write %h to %h answered %0d", access_data, access_address, result.resp));
          end else if (result.resp == RESP_OKAY) begin
            mirror.write(access_address, access_data, access_strobe);
          end
        end

        // read compared with the scoreboard
        ACCESS_READ_COMPARE: begin
          mirror.expected(access_address, value, mask, resp);
          axi_read(access_address, result);
          if (!result.done) begin
            fail(access_check, $sformatf("read of %h not completed", access_address));
          end else if (result.resp != resp) begin
            fail(access_check, $sformatf("read of %h answered %0d, expected %0d", access_address, result.resp, resp));
          end else if ((result.data & mask) != (value & mask)) begin
            fail(access_check, $sformatf("read of %h gave %h, expected %h (mask %h)", access_address, result.data, value, mask));
          end
        end

        // read compared with a given value
        default: begin
          axi_read(access_address, result);
          if (!result.done || result.resp != RESP_OKAY || (result.data & access_mask) != (access_data & access_mask)) begin
            fail(access_check, $sformatf("read of %h gave %h answer %0d, expected %h (mask %h)",
                                         access_address, result.data, result.resp, access_data, access_mask));
          end
        end
      endcase
      access_result = result;
      if (latency_mode != 0 && result.done) note_latency(access_address, access_kind == ACCESS_WRITE, result);
      access_request = 1'b0;
    end
  end

  // From address taken to response valid, by region: waveform, table,
  // control, coefficients, partition registers.
  function automatic void note_latency(logic [16:0] address, bit is_write, axi_result_t result);
    int region;
    int latency;

    case (decode(address).region)
      REGION_WAVE:           region = 0;
      REGION_SEGMENT:        region = 1;
      REGION_COEF:           region = 3;
      REGION_TAP, REGION_SETS, REGION_CLIP: region = 4;
      default:               region = 2;
    endcase
    latency = result.valid_edge - result.taken_edge;
    if (latency_mode == 1 && latency > latency_idle[region][is_write]) latency_idle[region][is_write] = latency;
    if (latency_mode == 2 && latency > latency_busy[region][is_write]) latency_busy[region][is_write] = latency;
  endfunction

  task automatic write_checked(input logic [16:0] address, input logic [31:0] data,
                               input logic [3:0] strobe = 4'hF, input string check = "axi_write");
    access_kind    = ACCESS_WRITE;
    access_address = address;
    access_data    = data;
    access_strobe  = strobe;
    access_check   = check;
    access_request = 1'b1;
    wait (!access_request);
  endtask

  task automatic read_compare(input logic [16:0] address, input string check = "axi_read");
    access_kind    = ACCESS_READ_COMPARE;
    access_address = address;
    access_check   = check;
    access_request = 1'b1;
    wait (!access_request);
  endtask

  task automatic read_expect(input logic [16:0] address, input logic [31:0] value, input logic [31:0] mask,
                             input string check);
    access_kind    = ACCESS_READ_EXPECT;
    access_address = address;
    access_data    = value;
    access_mask    = mask;
    access_check   = check;
    access_request = 1'b1;
    wait (!access_request);
  endtask

  // --------------------------------------------------------------------------
  // Setup writes
  // --------------------------------------------------------------------------

  task automatic write_wave_word(int word, logic [383:0] value);
    for (int l = 0; l < 12; l++) write_checked(wave_address(word, l), value[32 * l +: 32]);
  endtask

  task automatic write_entry(int entry, int start, int length, int repeats, int set);
    write_checked(segment_address(entry), entry_value(start, length, repeats, set));
  endtask

  task automatic write_set(int part, int set, logic [191:0] value);
    for (int i = 0; i < 6; i++) write_checked(coef_address(part, i / 2, set, i % 2), value[32 * i +: 32]);
  endtask

  task automatic write_tap(int part, int gate, int tap, logic [15:0] value);
    write_checked(tap_address(part, gate, tap), {16'h0000, value});
  endtask

  task automatic write_program(int first, int last, int loops);
    write_checked(PROGRAM_ADDR, program_value(first, last, loops));
  endtask

  task automatic write_ctrl(logic [31:0] value);
    write_checked(CTRL_ADDR, value);
  endtask

  // --------------------------------------------------------------------------
  // Model check
  // --------------------------------------------------------------------------

  // settled state between runs
  history_t     model_history [4][2];
  logic [191:0] model_active  [4];
  logic [95:0]  model_vector;

  // results of the last check
  int           model_first_sample;
  int           model_words;
  int           model_slots;
  int           model_slot_entry [65536];
  bit           model_busy;
  int           model_stop_low;
  int           model_stop_high;
  int           model_stop_read;

  // request to the checker
  bit           model_request;
  int           model_request_low;
  int           model_request_high;
  int           model_request_tail;
  bit           model_request_advisory;
  string        model_request_tag;

  function automatic void model_reset();
    for (int p = 0; p < 4; p++) begin
      model_active[p] = '0;
      for (int g = 0; g < 2; g++) model_history[p][g] = '0;
    end
    model_vector = '0;
  endfunction

  // Start a check of a run that began at an edge from start_low to
  // start_high. The first sample is the gate-0 edge 20 or 21 cycles later.
  // After the last word, tail_words slots of idle samples are checked.
  // An advisory check counts notes instead of errors.
  task automatic model_start(int start_low, int start_high, int tail_words, bit advisory, string tag);
    if (model_busy) fail("model_busy", {tag, ": a model check is still running"});
    model_busy             = 1'b1;
    model_first_sample     = -1;
    model_request_low      = start_low;
    model_request_high     = start_high;
    model_request_tail     = tail_words;
    model_request_advisory = advisory;
    model_request_tag      = tag;
    model_request          = 1'b1;
  endtask

  task automatic model_wait();
    while (model_busy) @(negedge clk_core);
    model.tap_part = -1;
  endtask

  task automatic model_gather(int first_edge, output logic [67:0] seen [8], output bit seen_valid [8]);
    bit all_valid;

    wait_observed(first_edge + 7);
    for (int i = 0; i < 8; i++) begin
      seen[i]       = observed_line(first_edge + i, all_valid);
      seen_valid[i] = all_valid;
    end
  endtask

  function automatic void model_note(bit advisory, int count, string check, string detail);
    if (advisory) model_notes = model_notes + 1;
    else if (count <= 8) fail(check, detail);
  endfunction

  task automatic model_check(int start_low, int start_high, int tail_words, bit advisory, string tag);
    int           entry;
    int           start;
    int           length;
    int           set;
    int           next_entry;
    int           next_start;
    int           next_length;
    int           next_set;
    bit           have_next;
    int           word_in_segment;
    int           words_left;
    logic [191:0] shadow [4];
    logic [191:0] active [4];
    logic [191:0] trial_active [4];
    history_t     history [4][2];
    history_t     trial [4][2];
    logic [67:0]  lines [8];
    logic [67:0]  alternative [8];
    logic [67:0]  seen [8];
    bit           seen_valid [8];
    logic [383:0] word;
    bit           known;
    int           first;
    int           slot;
    int           mismatch;
    int           bad_slots;
    int           idle_slots;
    bit           ended;
    bit           natural_end;
    bit           continue_allowed;
    bit           idle_allowed;
    bit           matched;

    model_words = 0;
    entry       = 0;
    start       = 0;
    length      = 0;
    set         = 0;

    // program, first set and settled history at the start
    model.start(mirror.program_reg);
    have_next = model.next(next_entry, next_start, next_length, next_set);
    for (int p = 0; p < 4; p++) begin
      shadow[p] = mirror.set(p, next_set, known);
      if (!known && !advisory) fail("model_setup", $sformatf("%s: set %0d of partition %0d not written", tag, next_set, p));
      active[p] = model_active[p];
      for (int g = 0; g < 2; g++) history[p][g] = {FIR_TAPS{gate_value(model_vector, model_active[p], g)}};
    end

    // first sample at the gate-0 edge whose slot matches
    first = -1;
    for (int candidate = start_low + 20; candidate <= start_high + 21 && first < 0; candidate++) begin
      model_gather(candidate, seen, seen_valid);
      if (seen_valid[0] && seen[0][16] == 1'b0) begin
        if (start_low == start_high) begin
          first = candidate;
        end else begin
          for (int p = 0; p < 4; p++) begin
            trial_active[p] = shadow[p];
            for (int g = 0; g < 2; g++) trial[p][g] = history[p][g];
          end
          word = mirror.word(next_start, known);
          model.predict(word, trial_active, trial, lines, alternative);
          if (model.compare(candidate, seen, seen_valid, lines, alternative) == 8) first = candidate;
        end
      end
    end
    if (first < 0) begin
      first = start_high + 20 + int'(observed_at(start_high + 20)[16]);
      model_note(advisory, 1, "first_sample", $sformatf("%s: no first sample from edge %0d", tag, start_low + 20));
    end
    model_first_sample = first;

    // word slots, then idle slots
    slot            = 0;
    bad_slots       = 0;
    idle_slots      = 0;
    ended           = 1'b0;
    natural_end     = 1'b0;
    word_in_segment = 0;
    words_left      = 0;
    while (1) begin
      if (words_left == 0 && !ended && !natural_end) begin
        if (have_next) begin
          entry           = next_entry;
          start           = next_start;
          length          = next_length;
          set             = next_set;
          word_in_segment = 0;
          words_left      = length;
          have_next       = model.next(next_entry, next_start, next_length, next_set);
        end else begin
          natural_end = 1'b1;
        end
      end
      continue_allowed = !ended && !natural_end && slot <= model_stop_high && first - 9 + 8 * slot <= model_stop_read;
      idle_allowed     = ended || natural_end || slot > model_stop_low;
      model_gather(first + 8 * slot, seen, seen_valid);
      matched = 1'b0;

      // next word of the run
      if (continue_allowed) begin
        for (int p = 0; p < 4; p++) begin
          trial_active[p] = (word_in_segment == 0) ? shadow[p] : active[p];
          for (int g = 0; g < 2; g++) trial[p][g] = history[p][g];
        end
        word = mirror.word((start + word_in_segment) % WAVE_WORDS, known);
        if (!known && !advisory) fail("model_setup", $sformatf("%s: word %0d not written", tag, (start + word_in_segment) % WAVE_WORDS));
        model.predict(word, trial_active, trial, lines, alternative);
        mismatch = model.compare(first + 8 * slot, seen, seen_valid, lines, alternative);
        if (mismatch == 8 || !idle_allowed) begin
          matched = 1'b1;
          if (mismatch != 8) begin
            bad_slots = bad_slots + 1;
            model_note(advisory, bad_slots, "dac_stream", $sformatf("%s word %0d at edge %0d: got %h valid %0d, expected %h",
                       tag, slot, first + 8 * slot + mismatch, seen[mismatch], seen_valid[mismatch], lines[mismatch]));
          end
          if (word_in_segment == 0) begin
            for (int p = 0; p < 4; p++) begin
              active[p] = shadow[p];
              if (have_next) begin
                shadow[p] = mirror.set(p, next_set, known);
                if (!known && !advisory) fail("model_setup", $sformatf("%s: set %0d not written", tag, next_set));
              end
            end
          end
          for (int p = 0; p < 4; p++) begin
            for (int g = 0; g < 2; g++) history[p][g] = trial[p][g];
          end
          model_vector                   = word_vector(word, 3);
          model_slot_entry[slot % 65536] = entry;
          model_words                    = slot + 1;
          word_in_segment                = word_in_segment + 1;
          words_left                     = words_left - 1;
        end
      end

      // idle samples after the last word
      if (!matched) begin
        ended = 1'b1;
        for (int p = 0; p < 4; p++) begin
          for (int g = 0; g < 2; g++) trial[p][g] = history[p][g];
        end
        word = {4{model_vector}};
        model.predict(word, active, trial, lines, alternative);
        mismatch = model.compare(first + 8 * slot, seen, seen_valid, lines, alternative);
        if (mismatch != 8) begin
          bad_slots = bad_slots + 1;
          model_note(advisory, bad_slots, "dac_idle", $sformatf("%s slot %0d after the run at edge %0d: got %h valid %0d, expected %h",
                     tag, slot, first + 8 * slot + mismatch, seen[mismatch], seen_valid[mismatch], lines[mismatch]));
        end
        for (int p = 0; p < 4; p++) begin
          for (int g = 0; g < 2; g++) history[p][g] = trial[p][g];
        end
        idle_slots = idle_slots + 1;
        if (idle_slots >= tail_words) break;
      end
      slot        = slot + 1;
      model_slots = model_slots + 1;
      if (bad_slots > 64) break;
    end
    if (bad_slots > 8 && !advisory) fail("dac_stream", $sformatf("%s: %0d word slots differ", tag, bad_slots));

    for (int p = 0; p < 4; p++) begin
      model_active[p] = active[p];
      for (int g = 0; g < 2; g++) model_history[p][g] = history[p][g];
    end
    model_stop_low  = 1 << 30;
    model_stop_high = 1 << 30;
    model_stop_read = 1 << 30;
  endtask

  initial begin
    model_reset();
    model_busy         = 1'b0;
    model_request      = 1'b0;
    model_first_sample = -1;
    model_words        = 0;
    model_slots        = 0;
    model_stop_low     = 1 << 30;
    model_stop_high    = 1 << 30;
    model_stop_read    = 1 << 30;
    forever begin
      wait (model_request);
      model_check(model_request_low, model_request_high, model_request_tail, model_request_advisory, model_request_tag);
      model_request = 1'b0;
      model_busy    = 1'b0;
    end
  end

  // --------------------------------------------------------------------------
  // Case replay
  // --------------------------------------------------------------------------

  localparam int PROGRAM_LINES = 65536;

  string       cases_dir;
  logic [63:0] case_program [PROGRAM_LINES];
  bit          replay_request;
  string       replay_request_name;
  bit          replay_loaded;

  // design-review coverage seen in the cases
  bit           seen_dr1;
  bit           seen_dr2;
  bit           seen_dr3;
  bit           seen_dr6;
  int           runs_since_reset;
  bit           first_run_single;
  int           last_run_first_entry;
  int           last_run_last_set;
  logic [191:0] last_run_last_contents [4];

  function automatic bit sets_differ(int set_a, logic [191:0] contents_a [4], int set_b);
    bit           known;
    logic [191:0] value;

    if (set_a == set_b) return 1'b0;
    for (int p = 0; p < 4; p++) begin
      value = mirror.set(p, set_b, known);
      if (value == contents_a[p]) return 1'b0;
    end
    return 1'b1;
  endfunction

  // design-review coverage of one triggered run, judged from the scoreboard
  function automatic void review_run(int count);
    int           entry;
    int           start;
    int           length;
    int           set;
    int           segments;
    int           words;
    int           previous_length;
    int           previous_set;
    int           boundaries;
    bit           identity;
    bit           diagonal;
    bit           full_scale;
    bit           zero_length;
    bit           zero_repeat;
    bit           wraps;
    bit           known;
    int           first_entry;
    int           first_set;
    logic [191:0] contents [4];
    logic [383:0] word;

    review.start(mirror.program_reg);
    segments        = 0;
    words           = 0;
    previous_length = 0;
    previous_set    = -1;
    boundaries      = 0;
    identity        = 1'b0;
    diagonal        = 1'b0;
    full_scale      = 1'b0;
    zero_length     = 1'b0;
    zero_repeat     = 1'b0;
    wraps           = 1'b0;
    first_entry     = -1;
    first_set       = -1;
    set             = -1;
    while (words < (count + 7) / 8 && segments < 4096 && review.next(entry, start, length, set)) begin
      if (segments == 0) begin
        first_entry = entry;
        first_set   = set;
      end

      // one-word segments with a change of set between them
      if (segments > 0 && length == 1 && previous_length == 1) begin
        for (int p = 0; p < 4; p++) contents[p] = mirror.set(p, previous_set, known);
        if (sets_differ(previous_set, contents, set)) boundaries = boundaries + 1;
      end

      // zero fields and wrapping segments
      if (review.entries[entry][15:8] == 8'd0) zero_length = 1'b1;
      if (review.entries[entry][23:16] == 8'd0) zero_repeat = 1'b1;
      if (start + length > WAVE_WORDS) wraps = 1'b1;

      // unit gain and the diagonal above 1 at full scale
      for (int p = 0; p < 4; p++) begin
        contents[p] = mirror.set(p, set, known);
        for (int c = 0; c < 16; c++) begin
          if (contents[p][10 * c +: 10] == 10'd256) identity = 1'b1;
          if (contents[p][10 * c +: 10] == 10'd281) diagonal = 1'b1;
        end
      end
      for (int i = 0; i < length && i < 8; i++) begin
        word = mirror.word((start + i) % WAVE_WORDS, known);
        for (int v = 0; v < 32; v++) if (word[12 * v +: 12] == 12'h7FF) full_scale = 1'b1;
      end

      previous_length = length;
      previous_set    = set;
      segments        = segments + 1;
      words           = words + length;
    end

    if (boundaries >= 2) seen_dr1 = 1'b1;
    if (identity && diagonal && full_scale) seen_dr3 = 1'b1;
    if (zero_length && zero_repeat && wraps && int'(mirror.program_reg[23:16]) == 0) seen_dr6 = 1'b1;

    // a one-segment first run, then a restart with a new first entry and set
    if (runs_since_reset == 0) begin
      first_run_single = (segments == 1);
    end else if (first_run_single && first_entry != last_run_first_entry
                 && sets_differ(last_run_last_set, last_run_last_contents, first_set)) begin
      seen_dr2 = 1'b1;
    end
    last_run_first_entry = first_entry;
    last_run_last_set    = set;
    for (int p = 0; p < 4; p++) last_run_last_contents[p] = mirror.set(p, set, known);
    runs_since_reset = runs_since_reset + 1;
  endfunction

  // lines of a case file, without its comment line
  function automatic int count_lines(string file_name);
    int    handle;
    int    lines;
    string text;

    lines  = 0;
    handle = $fopen(file_name, "r");
    if (handle == 0) return -1;
    while (!$feof(handle)) begin
      text = "";
      if ($fgets(text, handle) == 0) break;
      if (text.len() > 2 && text.substr(0, 1) != "//") lines = lines + 1;
    end
    $fclose(handle);
    return lines;
  endfunction

  task automatic replay_case(input string name, output bit loaded);
    string       program_file;
    string       expected_file;
    int          program_lines;
    int          expected_lines;
    int          pc;
    int          expected_next;
    int          last_slot;
    logic [7:0]  operation;
    logic [23:0] address;
    logic [31:0] data;
    logic [3:0]  strobe;
    logic [1:0]  wanted;
    int          trigger_edge;
    int          notes_before;
    int          slots_before;
    int          budget;
    axi_result_t result;

    loaded        = 1'b0;
    case_name     = name;
    program_file  = {cases_dir, "/", name, CASE_SUFFIX, ".prog"};
    expected_file = {cases_dir, "/", name, CASE_SUFFIX, ".exp"};

    // files present and current
    program_lines  = count_lines(program_file);
    expected_lines = count_lines(expected_file);
    if (program_lines < 0 || expected_lines < 0) begin
      fail("case_missing", {program_file, " not found"});
      return;
    end
    if (program_lines > PROGRAM_LINES || expected_lines > EXPECTED_LINES) begin
      fail("case_format", $sformatf("%s: %0d operations and %0d lines exceed the testbench", name, program_lines, expected_lines));
      return;
    end
    for (int i = 0; i < PROGRAM_LINES; i++) case_program[i] = '0;
    for (int i = 0; i < EXPECTED_LINES; i++) case_expected[i] = '0;
    $readmemh(program_file, case_program, 0, program_lines - 1);
    if (expected_lines > 0) $readmemh(expected_file, case_expected, 0, expected_lines - 1);
    if (case_program[0] != {8'h02, 7'd0, ID_ADDR, ID_VALUE}) begin
      fail("case_stale", $sformatf("%s does not open with a read of ID %h: %h", name, ID_VALUE, case_program[0]));
      return;
    end

    // the second operation reads SIZE, which names the top of the case
    if (case_program[1] != {8'h02, 7'd0, SIZE_ADDR, 32'(WAVE_WORDS)}) begin
      fail("case_top", $sformatf("%s is not a case of the %0d-word top: %h", program_file, WAVE_WORDS, case_program[1]));
      return;
    end
    loaded = 1'b1;
    $display("CASE %s%s: %0d operations, %0d expected lines", name, CASE_SUFFIX, program_lines, expected_lines);

    // watchdog from the waits and checks of the case, 40 cycles per transfer
    budget = 0;
    for (int i = 0; i < program_lines; i++) begin
      case (case_program[i][63:56])
        8'h03:   budget = budget + int'(case_program[i][31:0]);
        8'h04:   budget = budget + int'(case_program[i][31:0]) + 40;
        default: budget = budget + 40;
      endcase
    end
    if (core_edge + 2 * budget + 10000 > watchdog_cycles) watchdog_cycles = core_edge + 2 * budget + 10000;
    notes_before = model_notes;
    slots_before = model_slots;

    pc               = 0;
    expected_next    = 0;
    last_slot        = -1;
    runs_since_reset = 0;
    while (pc < program_lines) begin
      operation = case_program[pc][63:56];
      address   = case_program[pc][55:32];
      data      = case_program[pc][31:0];
      if (operation == 8'h00) break;
      case (operation)

        // Writes. The generator places WSTRB in address bits 23:20.
        8'h01, 8'h06, 8'h08: begin
          strobe = (operation == 8'h06) ? address[23:20] : 4'hF;
          wanted = (operation == 8'h08) ? RESP_SLVERR : RESP_OKAY;
          if (address[19:17] != 3'b000 || (operation != 8'h06 && address[23:20] != 4'h0)) begin
            fail("case_format", $sformatf("%s line %0d: address field %h", name, pc, address));
          end
          axi_write(address[16:0], data, strobe, result);
          if (!result.done || result.resp != wanted) begin
            fail("case_write", $sformatf("%s line %0d: write %h to %h answered %0d, expected %0d",
                                         name, pc, data, address[16:0], result.resp, wanted));
          end
          if (result.done && result.resp == RESP_OKAY) mirror.write(address[16:0], data, strobe);
        end

        // reads
        8'h02, 8'h07: begin
          wanted = (operation == 8'h07) ? RESP_SLVERR : RESP_OKAY;
          if (operation == 8'h07) data = 32'd0;
          // The workload's reads after its playback end the power window. A
          // run for the window's switching activity alone (+window_only)
          // ends its workload there, since the activity runs to the end.
          if (name == "workload" && virus_start_ns != 0 && virus_end_ns == 0) begin
            virus_end_ns = int'($realtime);
            if ($test$plusargs("window_only")) break;
          end
          axi_read(address[16:0], result);
          if (!result.done || result.resp != wanted || result.data != data) begin
            fail("case_read", $sformatf("%s line %0d: read of %h gave %h answer %0d, expected %h answer %0d",
                                        name, pc, address[16:0], result.data, result.resp, data, wanted));
          end
        end

        8'h03: wait_cycles(int'(data));

        // trigger and background check
        8'h04: begin
          review_run(int'(data));
          if (name == "workload" && virus_start_ns == 0) virus_start_ns = int'($realtime);
          pulse_trigger(trigger_edge);

          // with FALLING the run starts as the pulse ends
          if (mirror.ctrl_falling) trigger_edge = trigger_edge + 2;
          if (name == "workload" && latency_slot < 0) latency_start(trigger_edge);
          if (data != 0) begin
            if (expected_next + int'(data) > expected_lines) begin
              fail("case_format", $sformatf("%s: expected file shorter than the triggers ask", name));
            end else begin
              last_slot = start_expected_check(trigger_edge, expected_next, int'(data));
              if (name == "workload" && sram_record && latency_trigger == trigger_edge) latency_slot = last_slot;
              if (!model_busy) model_start(trigger_edge, trigger_edge, 1, 1'b1, name);
              expected_next = expected_next + int'(data);
            end
          end
        end

        8'h05: begin
          if (last_slot >= 0) begin
            while (check_active[last_slot]) @(negedge clk_core);
          end
        end

        default: fail("case_format", $sformatf("%s line %0d: operation %h", name, pc, operation));
      endcase
      pc = pc + 1;
    end
    if (pc >= program_lines) fail("case_format", $sformatf("%s has no end operation", name));

    // every check finished, and every expected line used
    while (checks_active > 0 || model_busy) @(negedge clk_core);
    if (expected_next != expected_lines) begin
      fail("case_format", $sformatf("%s: %0d expected lines, triggers use %0d", name, expected_lines, expected_next));
    end
    $display("CASE %s%s done: the testbench model predicted %0d word slots, %0d of them differently", name, CASE_SUFFIX,
             model_slots - slots_before, model_notes - notes_before);
  endtask

  initial begin
    replay_request = 1'b0;
    replay_loaded  = 1'b0;
    forever begin
      wait (replay_request);
      replay_case(replay_request_name, replay_loaded);
      replay_request = 1'b0;
    end
  end

  task automatic replay(input string name, output bit loaded);
    replay_request_name = name;
    replay_request      = 1'b1;
    wait (!replay_request);
    loaded = replay_loaded;
  endtask

  // --------------------------------------------------------------------------
  // Common run steps
  // --------------------------------------------------------------------------

  // register values right after a core reset
  task automatic check_reset_values(input string check, input bit all_taps);
    read_expect(CTRL_ADDR, 32'd0, '1, check);
    read_expect(PROGRAM_ADDR, 32'd0, '1, check);
    read_expect(STATUS_ADDR, 32'd0, '1, check);
    read_expect(IGNORED_ADDR, 32'd0, '1, check);
    read_expect(ID_ADDR, ID_VALUE, '1, check);
    read_expect(SIZE_ADDR, 32'(WAVE_WORDS), '1, check);
    if (WIDE) read_expect(EXT_ADDR, 32'd0, '1, check);
    for (int p = 0; p < 4; p++) begin
      read_expect(sets_address(p), 32'd0, 32'hFFFFFFFF, check);
      read_expect(clip_address(p), 32'd0, 32'hFFFFFFFF, check);
      for (int g = 0; g < 2; g++) begin
        for (int t = 0; t < FIR_TAPS; t++) begin
          if (all_taps || t < 2) read_expect(tap_address(p, g, t), (t == 0) ? 32'h4000 : 32'h0, 32'hFFFFFFFF, check);
        end
      end
    end
  endtask

  // every word that the scoreboard knows in the given ranges
  task automatic check_memories(input int first_word, input int last_word, input int first_set, input int last_set,
                                input string check);
    for (int w = first_word; w <= last_word; w++) begin
      for (int l = 0; l < 12; l++) if (mirror.wave_known[w][l] != '0) read_compare(wave_address(w, l), check);
    end
    for (int e = 0; e < 256; e++) begin
      if (mirror.segment_known[e] != '0) read_compare(segment_address(e), check);
      if (mirror.ninth_known[e] != '0) read_compare(ninth_address(e), check);
    end
    for (int p = 0; p < 4; p++) begin
      for (int s = first_set; s <= last_set; s++) begin
        for (int k = 0; k < 3; k++) begin
          for (int h = 0; h < 2; h++) if (mirror.coef_known[p][k][s][h] != '0) read_compare(coef_address(p, k, s, h), check);
        end
      end
    end
  endtask

  task automatic write_random_sets(input int first_set, input int last_set, input bit channel7_zero);
    for (int p = 0; p < 4; p++) begin
      for (int s = first_set; s <= last_set; s++) write_set(p, s, rng.set(channel7_zero));
    end
  endtask

  task automatic write_random_taps();
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 2; g++) begin
        for (int t = 0; t < FIR_TAPS; t++) write_tap(p, g, t, rng.tap(t));
      end
    end
  endtask

  // A triggered run checked against the model in the background.
  task automatic start_checked_run(input int tail_words, input string tag, output int trigger_edge);
    pulse_trigger(trigger_edge);
    model_start(trigger_edge, trigger_edge, tail_words, 1'b0, tag);
  endtask

  task automatic wait_model();
    model_wait();
    model_stop_low  = 1 << 30;
    model_stop_high = 1 << 30;
    model_stop_read = 1 << 30;
  endtask

  task automatic wait_first_sample();
    while (model_first_sample < 0) @(negedge clk_core);
  endtask

  // The core domain takes a control write on the second core edge after the
  // address and data handshake.
  localparam int CONTROL_TAKE_EDGES = 2;

  // STOP, with the last word that the run plays. Words up to 2 cycles after
  // the write is taken are read and none later. Until the handshake is seen
  // only the words read before the request are bound.
  task automatic stop_run(input logic [31:0] value, output axi_result_t result);
    int read_edge0;
    int stop_edge;

    read_edge0     = model_first_sample - 9;
    model_stop_low = floor_div(core_edge - read_edge0, 8);
    axi_write(CTRL_ADDR, value, 4'hF, result);
    if (!result.done || result.resp != RESP_OKAY) fail("stop_write", $sformatf("STOP answered %0d", result.resp));
    stop_edge       = result.taken_edge + CONTROL_TAKE_EDGES;
    model_stop_read = stop_edge + 2;
    model_stop_low  = floor_div(model_stop_read - read_edge0, 8);
    model_stop_high = model_stop_low;
  endtask

  // one tap write during playback, either tap value allowed while it lands
  task automatic write_tap_playing(int part, int gate, int tap, logic [15:0] value);
    model.tap_old   = mirror.tap_value[part][gate][tap];
    model.tap_index = tap;
    model.tap_gate  = gate;
    model.tap_from  = core_edge;
    model.tap_until = 1 << 30;
    model.tap_seen  = 1'b0;
    model.tap_part  = part;
    mirror.tap_value[part][gate][tap] = value;
    write_checked(tap_address(part, gate, tap), {16'h0000, value}, 4'hF, "tap_write");
    model.tap_until = access_result.response_edge + 8;
  endtask

  // --------------------------------------------------------------------------
  // Case runs
  // --------------------------------------------------------------------------

  task automatic run_case_check(input string name, input string finding);
    bit loaded;
    int mark;

    watchdog_cycles = 20000;
    mark            = error_mark();
    mirror.ignored_count = -1;
    replay(name, loaded);
    report_check({"case_", name}, mark, loaded, "case not loaded");
    case (finding)
      "dr1_swap_edge": report_check(finding, mark, seen_dr1, "no run swaps twice between one-word segments of distinct sets");
      "dr2_first_set": report_check(finding, mark, seen_dr2, "no one-segment run from reset followed by a restart with a new first entry and set");
      "dr3_unit_gain": report_check(finding, mark, seen_dr3, "no run plays full scale through coefficients 256 and 281");
      "dr6_zero_fields": report_check(finding, mark, seen_dr6, $sformatf("no run with LENGTH 0, REPEAT 0, LOOPS 0 and a segment past word %0d", WAVE_WORDS - 1));
      default: ;
    endcase
  endtask

  task automatic run_workload();
    bit loaded;
    int mark;
    int latency_mark;

    watchdog_cycles = 20000;
    mark            = error_mark();
    mirror.ignored_count = -1;
    virus_start_ns  = 0;
    virus_end_ns    = 0;
    replay("workload", loaded);

    // The power window covers the playback alone, not the loading before it
    // nor the CLIP reads after it.
    if (virus_end_ns == 0) virus_end_ns = int'($realtime);

    // The last lines of the timed run are searched up to LATENCY_REACH edges
    // after their stream check ends, so the wait follows the end of the read
    // log.
    latency_mark = error_mark();
    latency_finish();
    while (latency_first >= 0 && latency_position < latency_count) @(negedge clk_core);
    latency_report();
    if (figure_lines == 0) fail("workload_figures", "no compared samples");
    if (virus_start_ns == 0) fail("workload_window", "no trigger in the workload case");
    $display("FIGURE sample_interval_cycles %0d", figure_interval);
    $display("FIGURE latency_cycles %0d", figure_latency);
    $display("FIGURE virus_start_ns %0d", virus_start_ns);
    $display("FIGURE virus_end_ns %0d", virus_end_ns);
    if (figure_interval != 2) fail("sample_interval", $sformatf("longest gap %0d cycles", figure_interval));
    if (figure_latency != 16) fail("latency", $sformatf("latency %0d cycles", figure_latency));
    report_check("workload_latency", latency_mark, figure_lines > 0, "no sample timed from its SRAM read");
    report_check("case_workload", mark, loaded, "case not loaded");
  endtask

  // --------------------------------------------------------------------------
  // AXI4-Lite against every owner during playback
  // --------------------------------------------------------------------------

  // rewrite the channel 7 bits of a playing word: lanes 2, 5, 8 and 11,
  // bits 31:20, which every set of the run weights 0
  task automatic rewrite_channel7(int word);
    int          lane;
    logic [31:0] value;

    lane  = 2 + 3 * rng.below(4);
    value = {12'(rng.word()), mirror.wave_value[word][lane][19:0]};
    write_checked(wave_address(word, lane), value, 4'(rng.range(1, 15)), "owners_wave_write");
    read_compare(wave_address(word, lane), "owners_wave_read");
  endtask

  task automatic run_axi_owners();
    int          trigger_edge;
    int          read_edge0;
    int          run_end;
    int          mark;
    int          word;
    int          status_taken [64];
    int          status_response [64];
    logic [31:0] status_value [64];
    int          status_reads;
    int          traffic_mark;
    string       missing;
    axi_result_t result;
    logic [31:0] value;
    logic [16:0] address;

    watchdog_cycles = 60000;
    mark            = error_mark();

    // waveform, sets with channel 7 weighted 0, taps, table
    for (int w = 0; w < 64; w++) write_wave_word(w, rng.wave(1'b0));
    write_random_sets(1, 5, 1'b1);
    write_random_taps();
    write_entry(0, 0, 48, 0, 1);
    write_entry(1, 48, 8, 0, 2);
    write_entry(2, 56, 8, 0, 1);
    write_entry(3, 0, 4, 1, 3);
    write_program(0, 3, 1);

    // latencies without playback, in both phases of axi_aclk
    latency_mode = 1;
    for (int i = 0; i < 4; i++) begin
      write_checked(wave_address(70, i), rng.word());
      read_compare(wave_address(70, i), "owners_idle");
      write_checked(segment_address(30 + i), rng.word());
      read_compare(segment_address(30 + i), "owners_idle");
      write_checked(coef_address(i, i % 3, 6, i % 2), rng.word());
      read_compare(coef_address(i, i % 3, 6, i % 2), "owners_idle");
      write_checked(tap_address(i, i % 2, 0), {16'h0000, mirror.tap_value[i][i % 2][0]});
      read_compare(tap_address(i, i % 2, 0), "owners_idle");
      write_checked(PROGRAM_ADDR, {8'd0, mirror.program_reg});
      read_compare(PROGRAM_ADDR, "owners_idle");
      axi_next_cycle();
    end
    latency_mode = 0;
    write_ctrl(32'h1);

    // 144 words: entry 0 for words 0 to 47 of each loop
    start_checked_run(2, "axi_owners", trigger_edge);
    wait_first_sample();
    read_edge0 = model_first_sample - 9;
    run_end    = read_edge0 + 8 * 144;

    // set 1 is in use: written in partitions 0 and 3 well before entry 2
    // preloads it again
    for (int p = 0; p < 4; p += 3) write_set(p, 1, rng.set(1'b1));
    read_expect(sets_address(2), 32'h0201, 32'hFFFFFFFF, "owners_sets");
    if (core_edge > read_edge0 + 384 - 24) fail("owners_schedule", "in-use set writes ran past entry 0");
    axi_random   = 1'b1;
    latency_mode = 2;

    // playing words, other words, table, registers, other sets and taps
    status_reads = 0;
    while (core_edge < run_end - 60) begin
      word = ((core_edge - read_edge0) / 8) % 72;
      word = (word < 64) ? word : (word - 64) % 4;
      case (rng.below(12))
        0, 1: rewrite_channel7(word);
        2: rewrite_channel7(rng.below(64));
        3: begin
          address = rng.wave_lane(64, 16);
          value   = rng.word();
          write_checked(address, value, rng.strobe(), "owners_wave_write");
          read_compare(rng.wave_lane(64, 16), "owners_wave_read");
        end
        4: begin
          int entry;

          entry = rng.below(4);
          write_checked(segment_address(entry), mirror.segment_value[entry], 4'(rng.range(1, 15)), "owners_table_write");
          read_compare(segment_address(rng.below(4)), "owners_table_read");
        end
        5: begin
          address = segment_address(20 + rng.below(8));
          write_checked(address, rng.word(), 4'hF, "owners_table_write");
          read_compare(segment_address(20 + rng.below(8)), "owners_table_read");
        end
        6: begin
          address = rng.coef_word(4, 2);
          value   = rng.word();
          write_checked(address, value, rng.strobe(), "owners_coef_write");
          read_compare(rng.coef_word(1, 5), "owners_coef_read");
          read_compare(rng.coef_word(1, 1), "owners_coef_in_use");
        end
        7: begin
          write_checked(PROGRAM_ADDR, rng.program_word());
          read_compare(PROGRAM_ADDR, "owners_program");
        end
        8: begin
          if (status_reads < 64) begin
            axi_read(STATUS_ADDR, result);
            status_taken[status_reads]    = result.taken_edge;
            status_response[status_reads] = result.response_edge;
            status_value[status_reads]    = result.data;
            status_reads = status_reads + 1;
          end
          read_compare(CTRL_ADDR, "owners_ctrl");
          read_compare(ID_ADDR, "owners_id");
          read_compare(IGNORED_ADDR, "owners_ignored");
        end
        9: begin
          if (model.tap_part < 0 || core_edge > model.tap_until + 8) begin
            int part;
            int gate;
            int tap;

            part = rng.below(4);
            gate = rng.below(2);
            tap  = rng.below(FIR_TAPS);
            model.tap_part = -1;
            write_tap_playing(part, gate, tap, rng.tap(tap));
            read_compare(tap_address(part, gate, tap), "owners_tap");
          end
        end
        10: read_compare(rng.tap_word(), "owners_tap");
        default: read_compare(wave_address(word, rng.below(12)), "owners_wave_read");
      endcase
    end
    latency_mode = 0;
    wait_model();
    axi_random = 1'b0;

    // an owner delays an access by at most 2 cycles
    for (int region = 0; region < 5; region++) begin
      for (int is_write = 0; is_write < 2; is_write++) begin
        $display("LATENCY region %0d %s: %0d cycles idle, %0d during playback", region, is_write ? "write" : "read",
                 latency_idle[region][is_write], latency_busy[region][is_write]);
        if (latency_busy[region][is_write] > latency_idle[region][is_write] + 4) begin
          fail("owners_wait", $sformatf("region %0d: %0d cycles during playback, %0d idle", region,
                                        latency_busy[region][is_write], latency_idle[region][is_write]));
        end
      end
    end

    // STATUS during the run
    for (int i = 0; i < status_reads; i++) begin
      if (status_response[i] < run_end - 8 && status_value[i][0] != 1'b1) begin
        fail("owners_status", $sformatf("RUNNING 0 in a read at edge %0d", status_taken[i]));
      end
      if (status_value[i][31:16] != 16'd0 || status_value[i][7:1] != 7'd0) begin
        fail("owners_status", $sformatf("STATUS %h", status_value[i]));
      end
    end
    read_expect(STATUS_ADDR, 32'h0, 32'h1, "owners_status_end");

    check_memories(0, 79, 1, 5, "owners_readback");
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 2; g++) begin
        for (int t = 0; t < FIR_TAPS; t++) read_compare(tap_address(p, g, t), "owners_readback");
      end
    end

    // one-word segments under coefficient traffic, in both vector phases
    traffic_mark = error_mark();
    write_random_sets(16, 19, 1'b0);
    for (int e = 0; e < 4; e++) write_entry(8 + e, 10 * (e + 1), 1, 0, 1 + e);
    coef_traffic("owners_coef_even");
    reset_core_parity(1);
    coef_traffic("owners_coef_odd");
    report_check("owners_coef_preload", traffic_mark, 1'b1);

    // waveform reads in every cycle of the reader's 8, in both vector phases
    traffic_mark = error_mark();
    for (int w = 248; w < 264; w++) write_wave_word(w % WAVE_WORDS, rng.wave(1'b0));
    write_entry(12, 248, 16, 0, 1);
    for (int i = 0; i < 8; i++) phases_seen[i] = 1'b0;
    wave_read_phases("owners_wave_phases_odd");
    reset_core_parity(0);
    wave_read_phases("owners_wave_phases_even");
    missing = "";
    for (int i = 0; i < 8; i++) if (!phases_seen[i]) missing = {missing, $sformatf(" %0d", i)};
    report_check("owners_wave_phases", traffic_mark, missing == "", {"no read taken at reader cycle", missing});
    report_check("axi_owners", mark, 1'b1);
  endtask

  // AXI4-Lite reads of the word that the reader plays and of the word on the
  // other side of word 256 (of word 0 on the 256-word top), taken at every
  // cycle of the reader's 8. The played samples are checked against the
  // model, so a read that disturbs the word register shows there.
  bit phases_seen [8];

  task automatic wave_read_phases(string tag);
    int          trigger_edge;
    int          read_edge0;
    int          run_end;
    int          slot;
    int          word;
    int          lane;
    logic [31:0] value;
    logic [31:0] mask;
    logic [1:0]  resp;
    axi_result_t result;

    write_program(12, 12, 15);
    write_ctrl(32'h1);
    start_checked_run(2, tag, trigger_edge);
    wait_first_sample();
    read_edge0 = model_first_sample - 9;
    run_end    = read_edge0 + 8 * 16 * 16;
    while (core_edge < run_end - 40) begin
      slot = floor_div(core_edge - read_edge0, 8) + 1;
      word = 248 + slot % 16;
      if (rng.below(2) == 1) word = 248 + 15 - slot % 16;
      word = word % WAVE_WORDS;
      lane = rng.below(12);
      mirror.expected(wave_address(word, lane), value, mask, resp);
      axi_drive_point();
      axi_read(wave_address(word, lane), result);
      if (!result.done || result.resp != RESP_OKAY || result.data != value) begin
        fail(tag, $sformatf("read of word %0d lane %0d taken at edge %0d gave %h answer %0d, expected %h",
                            word, lane, result.taken_edge, result.data, result.resp, value));
      end
      if (result.taken_edge > read_edge0) phases_seen[(result.taken_edge - read_edge0) % 8] = 1'b1;
      repeat (rng.below(3)) axi_next_cycle();
    end
    wait_model();
  endtask

  // Coefficient words are read and written while one-word segments swap
  // sets every 8 cycles, so that accesses meet the preloads of every
  // partition. Sets 16 to 19 are written and sets 1 to 4, which the
  // segments play, are only read.
  task automatic coef_traffic(string tag);
    int          trigger_edge;
    int          run_end;
    logic [16:0] address;

    write_program(8, 11, 31);
    write_ctrl(32'h1);
    start_checked_run(2, tag, trigger_edge);
    wait_first_sample();
    run_end    = model_first_sample - 9 + 8 * 128;
    axi_random = 1'b1;
    while (core_edge < run_end - 40) begin
      case (rng.below(3))
        0: begin
          address = rng.coef_word(16, 4);
          write_checked(address, rng.word(), rng.strobe(), {tag, "_write"});
          read_compare(address, {tag, "_read"});
        end
        1: read_compare(rng.coef_word(1, 4), {tag, "_read"});
        default: read_compare(rng.coef_word(16, 4), {tag, "_read"});
      endcase
      wait_cycles(rng.below(4));
    end
    axi_random = 1'b0;
    wait_model();
    check_memories(0, -1, 1, 4, {tag, "_readback"});
    check_memories(0, -1, 16, 19, {tag, "_readback"});
  endtask

  // --------------------------------------------------------------------------
  // Reset sweeps
  // --------------------------------------------------------------------------

  typedef enum int {
    SWEEP_TAP_READ,
    SWEEP_WAVE_WRITE,
    SWEEP_COEF_WRITE
  } sweep_kind_t;

  function automatic logic [16:0] sweep_address(sweep_kind_t kind);
    case (kind)
      SWEEP_TAP_READ:   return tap_address(3, 1, 0);
      SWEEP_WAVE_WRITE: return wave_address(100, 3);
      default:          return coef_address(2, 1, 9, 0);
    endcase
  endfunction

  // neighbours of the swept word, which must keep their values
  task automatic check_neighbours(sweep_kind_t kind, string check);
    case (kind)
      SWEEP_WAVE_WRITE: begin
        for (int l = 0; l < 12; l++) if (l != 3) read_compare(wave_address(100, l), check);
        read_compare(wave_address(99, 3), check);
        read_compare(wave_address(101, 3), check);
      end
      SWEEP_COEF_WRITE: begin
        read_compare(coef_address(2, 1, 9, 1), check);
        read_compare(coef_address(2, 0, 9, 0), check);
        read_compare(coef_address(2, 2, 9, 0), check);
        read_compare(coef_address(2, 1, 8, 0), check);
        read_compare(coef_address(2, 1, 10, 0), check);
        read_compare(coef_address(1, 1, 9, 0), check);
      end
      default: read_compare(tap_address(3, 0, 0), check);
    endcase
  endtask

  task automatic sweep_setup();
    for (int w = 99; w <= 101; w++) write_wave_word(w, rng.wave(1'b0));
    for (int s = 8; s <= 10; s++) begin
      for (int p = 1; p <= 2; p++) write_set(p, s, rng.set(1'b0));
    end
  endtask

  task automatic sweep_transfer(sweep_kind_t kind, logic [31:0] value, output axi_result_t result);
    if (kind == SWEEP_TAP_READ) axi_read(sweep_address(kind), result);
    else axi_write(sweep_address(kind), value, 4'hF, result);
  endtask

  // length of one transfer in core cycles, from its first cycle to its response
  task automatic sweep_length(sweep_kind_t kind, output int length);
    axi_result_t result;
    logic [31:0] value;

    value = rng.word();
    axi_drive_point();
    sweep_transfer(kind, value, result);
    if (result.done && kind != SWEEP_TAP_READ) mirror.write(sweep_address(kind), value, 4'hF);
    length = result.response_edge - result.request_edge;
    $display("SWEEP %s: %0d core cycles from request to response", kind.name(), length);
  endtask

  // Outcome of a transfer that a core reset met. A response already valid
  // before the reset is kept. One that comes within the reset's
  // synchronizer latency may be either. Anything later is SLVERR, unless the
  // transfer was taken only after the reset.
  localparam int CORE_RESET_GRACE = 6;

  function automatic bit core_reset_outcome_ok(axi_result_t result, bit correct, int fall, int rise,
                                               output string reason);
    reason = "";
    if (!result.done) begin
      reason = "no response";
      return 1'b0;
    end
    if (result.taken_edge > fall + CORE_RESET_GRACE && result.taken_edge <= rise + 2) begin
      reason = $sformatf("taken at edge %0d inside the core reset (%0d to %0d)", result.taken_edge, fall, rise);
      return 1'b0;
    end
    if (result.taken_edge > rise) begin
      if (result.resp == RESP_OKAY && correct) return 1'b1;
      reason = "taken after the reset but not completed correctly";
      return 1'b0;
    end
    if (result.valid_edge <= fall) begin
      if (result.resp == RESP_OKAY && correct) return 1'b1;
      reason = "answered before the reset but not correctly";
      return 1'b0;
    end
    if (result.valid_edge <= fall + CORE_RESET_GRACE) begin
      if (result.resp == RESP_SLVERR || correct) return 1'b1;
      reason = "OKAY with wrong data";
      return 1'b0;
    end
    if (result.resp == RESP_SLVERR) return 1'b1;
    reason = $sformatf("answered %0d at edge %0d after the reset at %0d", result.resp, result.valid_edge, fall);
    return 1'b0;
  endfunction

  // read back the swept word: the old or the new value
  task automatic settle_swept_word(sweep_kind_t kind, logic [31:0] old_value, logic [31:0] new_value,
                                   bit must_be_new, string check);
    axi_result_t result;

    axi_read(sweep_address(kind), result);
    if (!result.done || result.resp != RESP_OKAY) begin
      fail(check, $sformatf("read of the swept word answered %0d", result.resp));
    end else if (kind == SWEEP_TAP_READ) begin
      if (result.data[15:0] != 16'h4000) fail(check, $sformatf("tap 0 reads %h", result.data));
    end else if (result.data == new_value) begin
      mirror.write(sweep_address(kind), new_value, 4'hF);
    end else if (result.data != old_value || must_be_new) begin
      fail(check, $sformatf("swept word %h reads %h, old %h new %h", sweep_address(kind), result.data, old_value, new_value));
    end
  endtask

  task automatic core_reset_pulse(int delay, output int fall, output int rise);
    wait_cycles(delay);
    reset_jitter();
    reset_core_assert();
    fall = core_reset_fall;
    wait_cycles(CORE_RESET_CYCLES);
    reset_jitter();
    reset_core_release();
    rise = core_reset_rise;
    mirror.core_reset();
    model_reset();
  endtask

  task automatic sweep_core_reset(sweep_kind_t kind, string check);
    int          length;
    int          fall;
    int          rise;
    axi_result_t result;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    logic [1:0]  resp;
    bit          correct;
    string       reason;

    sweep_length(kind, length);
    for (int delay = 0; delay <= length + 1; delay++) begin

      // registers away from their reset values
      write_checked(PROGRAM_ADDR, rng.program_word());
      write_ctrl(32'h1);

      mirror.expected(sweep_address(kind), old_value, mask, resp);
      new_value = rng.word();
      axi_drive_point();
      fork
        sweep_transfer(kind, new_value, result);
        core_reset_pulse(delay, fall, rise);
      join

      correct = (kind == SWEEP_TAP_READ) ? result.data[15:0] == 16'h4000 : 1'b1;
      if (!core_reset_outcome_ok(result, correct, fall, rise, reason)) begin
        fail(check, $sformatf("%s, reset %0d cycles into the transfer: %s", kind.name(), delay, reason));
      end

      // access at once, then reset values and neighbours
      settle_swept_word(kind, old_value, new_value, result.done && result.resp == RESP_OKAY && kind != SWEEP_TAP_READ, check);
      read_expect(PROGRAM_ADDR, 32'd0, '1, check);
      read_expect(CTRL_ADDR, 32'd0, '1, check);
      check_neighbours(kind, check);
    end
  endtask

  // An entry write of the 512-word top with its ninth bits from EXT, met by
  // a reset at each cycle. The entry changes whole or not at all, and EXT is
  // 0 after either reset.
  localparam int NINTH_SWEEP_ENTRY = 20;

  task automatic entry_sweep_length(output int length);
    axi_result_t result;
    logic [31:0] value;

    value = rng.word();
    write_checked(EXT_ADDR, 32'h3);
    axi_drive_point();
    axi_write(segment_address(NINTH_SWEEP_ENTRY), value, 4'hF, result);
    if (result.done && result.resp == RESP_OKAY) mirror.write(segment_address(NINTH_SWEEP_ENTRY), value, 4'hF);
    length = result.response_edge - result.request_edge;
  endtask

  // read back the swept entry: old or new, with its own ninth bits
  task automatic settle_swept_entry(logic [31:0] old_value, logic [1:0] old_ninth, logic [31:0] new_value,
                                    logic [1:0] new_ninth, bit must_be_new, string what, string check);
    axi_result_t entry;
    axi_result_t ninth;

    axi_read(EXT_ADDR, ninth);
    if (!ninth.done || ninth.resp != RESP_OKAY || ninth.data != 32'd0) fail(check, $sformatf("%s: EXT reads %h", what, ninth.data));
    axi_read(segment_address(NINTH_SWEEP_ENTRY), entry);
    axi_read(ninth_address(NINTH_SWEEP_ENTRY), ninth);
    if (!entry.done || !ninth.done || entry.resp != RESP_OKAY || ninth.resp != RESP_OKAY) begin
      fail(check, $sformatf("%s: read-back of the entry answered %0d and %0d", what, entry.resp, ninth.resp));
    end else if (entry.data == new_value && ninth.data == 32'(new_ninth)) begin
      mirror.segment_value[NINTH_SWEEP_ENTRY] = new_value;
      mirror.ninth_value[NINTH_SWEEP_ENTRY]   = new_ninth;
    end else if (must_be_new || entry.data != old_value || ninth.data != 32'(old_ninth)) begin
      fail(check, $sformatf("%s: entry %h ninth bits %h, old %h %h, new %h %h", what, entry.data, ninth.data,
                            old_value, old_ninth, new_value, new_ninth));
    end
  endtask

  task automatic sweep_core_reset_entry(string check);
    int          length;
    int          fall;
    int          rise;
    logic [31:0] old_value;
    logic [1:0]  old_ninth;
    logic [31:0] new_value;
    logic [1:0]  new_ninth;
    axi_result_t result;
    string       reason;
    string       what;

    write_checked(segment_address(NINTH_SWEEP_ENTRY), rng.word());
    entry_sweep_length(length);
    for (int delay = 0; delay <= length + 1; delay++) begin
      old_value = mirror.segment_value[NINTH_SWEEP_ENTRY];
      old_ninth = mirror.ninth_value[NINTH_SWEEP_ENTRY];
      new_value = rng.word();
      new_ninth = ~old_ninth;
      write_checked(EXT_ADDR, 32'(new_ninth));
      axi_drive_point();
      fork
        axi_write(segment_address(NINTH_SWEEP_ENTRY), new_value, 4'hF, result);
        core_reset_pulse(delay, fall, rise);
      join
      what = $sformatf("entry write with ninth bits %0d, core reset %0d cycles in", new_ninth, delay);
      if (!core_reset_outcome_ok(result, 1'b1, fall, rise, reason)) fail(check, {what, ": ", reason});
      settle_swept_entry(old_value, old_ninth, new_value, new_ninth, result.done && result.resp == RESP_OKAY, what, check);
    end
  endtask

  task automatic sweep_axi_reset_entry(string check);
    int          length;
    logic [31:0] old_value;
    logic [1:0]  old_ninth;
    logic [31:0] new_value;
    logic [1:0]  new_ninth;
    axi_result_t result;
    string       what;

    entry_sweep_length(length);
    for (int delay = 0; delay <= length + 1; delay++) begin
      old_value = mirror.segment_value[NINTH_SWEEP_ENTRY];
      old_ninth = mirror.ninth_value[NINTH_SWEEP_ENTRY];
      new_value = rng.word();
      new_ninth = ~old_ninth;
      write_checked(EXT_ADDR, 32'(new_ninth));
      axi_drive_point();
      fork
        axi_write(segment_address(NINTH_SWEEP_ENTRY), new_value, 4'hF, result);
        axi_reset_pulse(delay, AXI_RESET_CYCLES);
      join
      what = $sformatf("entry write with ninth bits %0d, AXI4-Lite reset %0d cycles in", new_ninth, delay);
      if (result.done && result.resp != RESP_OKAY) fail(check, $sformatf("%s: answered %0d", what, result.resp));
      settle_swept_entry(old_value, old_ninth, new_value, new_ninth, result.done, what, check);
    end
  endtask

  // An AXI4-Lite reset at each cycle of a write of 3 to EXT leaves EXT 0,
  // so the first entry write after it stores ninth bits of 0.
  task automatic sweep_axi_reset_ext(string check);
    int          length;
    axi_result_t result;
    axi_result_t first;
    string       what;

    axi_drive_point();
    axi_write(EXT_ADDR, 32'h3, 4'hF, result);
    length = result.response_edge - result.request_edge;
    write_checked(EXT_ADDR, 32'h0);
    for (int delay = 0; delay <= length + 1; delay++) begin
      axi_drive_point();
      fork
        axi_write(EXT_ADDR, 32'h3, 4'hF, result);
        begin
          axi_reset_pulse(delay, AXI_RESET_CYCLES);
          axi_write(segment_address(NINTH_SWEEP_ENTRY + 1), 32'h01000040, 4'hF, first);
        end
      join
      what = $sformatf("EXT write, AXI4-Lite reset %0d cycles in", delay);
      if (result.done && result.resp != RESP_OKAY) fail(check, $sformatf("%s: answered %0d", what, result.resp));
      if (!first.done || first.resp != RESP_OKAY) begin
        fail(check, $sformatf("%s: entry write after the reset answered %0d", what, first.resp));
      end else begin
        mirror.write(segment_address(NINTH_SWEEP_ENTRY + 1), 32'h01000040, 4'hF);
      end
      read_compare(ninth_address(NINTH_SWEEP_ENTRY + 1), check);
      read_compare(EXT_ADDR, check);
    end
  endtask

  task automatic run_reset_core();
    int          trigger_edge;
    int          fall;
    int          rise;
    int          mark;
    int          sweep_mark;
    int          place;
    axi_result_t result;
    logic [71:0] sample;
    bit          zero;

    watchdog_cycles = 60000;
    mark            = error_mark();

    // pattern to keep
    for (int w = 0; w < 8; w++) write_wave_word(w, rng.wave(1'b0));
    write_random_sets(1, 2, 1'b0);
    write_random_taps();
    write_entry(0, 0, 4, 0, 1);
    write_entry(1, 4, 4, 1, 2);
    sweep_setup();

    // core reset in mid playback and mid traffic, EXT set
    write_program(0, 1, 255);
    write_ctrl(32'h1);
    if (WIDE) write_checked(EXT_ADDR, 32'h3);
    pulse_trigger(trigger_edge);
    wait_cycles(100);
    axi_drive_point();
    fork
      axi_read(tap_address(2, 0, 1), result);
      core_reset_pulse(3, fall, rise);
    join
    if (!result.done) fail("core_reset_playback", "read in flight never answered");

    // reset values, no run, zero samples
    check_reset_values("core_reset_values", 1'b1);
    zero = 1'b1;
    for (int e = core_reset_rise + 17; e < core_edge; e++) begin
      sample = observed_at(e);
      for (int p = 0; p < 4; p++) if (sample[18 * p +: 16] != 16'd0) zero = 1'b0;
    end
    if (!zero) fail("core_reset_samples", "samples after the reset are not 0");
    pulse_trigger(trigger_edge);
    wait_cycles(40);
    zero = 1'b1;
    for (int e = trigger_edge; e < core_edge; e++) begin
      sample = observed_at(e);
      for (int p = 0; p < 4; p++) if (sample[18 * p +: 16] != 16'd0) zero = 1'b0;
    end
    if (!zero) fail("core_reset_disarmed", "a trigger after the reset started a run");
    read_expect(STATUS_ADDR, 32'd0, 32'hFFFFFFFF, "core_reset_disarmed");
    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "core_reset_disarmed");
    check_memories(0, 7, 1, 2, "core_reset_memories");

    // a run after the reset starts from zero history
    write_program(0, 1, 0);
    write_ctrl(32'h1);
    start_checked_run(2, "after_core_reset", trigger_edge);
    wait_model();
    report_check("core_reset_playback", mark, 1'b1);

    // each cycle of a partition register read and of two memory writes
    sweep_mark = error_mark();
    sweep_core_reset(SWEEP_TAP_READ, "core_reset_sweep");
    sweep_core_reset(SWEEP_WAVE_WRITE, "core_reset_sweep");
    sweep_core_reset(SWEEP_COEF_WRITE, "core_reset_sweep");
    check_memories(0, 7, 1, 2, "core_reset_memories");
    check_memories(99, 101, 8, 10, "core_reset_memories");
    report_check("dr5_core_reset_transfer", sweep_mark, 1'b1);

    // an entry write with its ninth bits, whole or not at all
    if (WIDE) begin
      sweep_mark = error_mark();
      sweep_core_reset_entry("ninth_core_reset");
      check_memories(0, 7, 1, 2, "ninth_core_reset");
      report_check("ninth_core_reset", sweep_mark, 1'b1);
    end

    // a tap write taken first after each core reset
    sweep_mark = error_mark();
    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 2; g++) begin
        for (int parity = 0; parity < 2; parity++) reset_tap_first(p, g, parity, "reset_first_tap");
      end
    end
    report_check("reset_first_tap", sweep_mark, 1'b1);

    // a tap write as the last access before each core reset
    // A partition holds the address, data and strobes of its last access
    // through a reset, so every tap of every partition is written just
    // before one of the resets and read back after it.
    sweep_mark = error_mark();
    for (int turn = 0; turn < 2 * FIR_TAPS; turn++) begin
      for (int p = 0; p < 4; p++) begin
        place = (turn + p) % (2 * FIR_TAPS);
        write_tap(p, place / FIR_TAPS, place % FIR_TAPS, 16'h9C3B);
      end
      core_reset_pulse(0, fall, rise);
      wait_cycles(20);
      for (int p = 0; p < 4; p++) begin
        place = (turn + p) % (2 * FIR_TAPS);
        read_expect(tap_address(p, place / FIR_TAPS, place % FIR_TAPS), (place % FIR_TAPS == 0) ? 32'h4000 : 32'h0,
                    '1, "reset_after_tap_write");
      end
    end
    report_check("reset_after_tap_write", sweep_mark, 1'b1);

    // the reset bypass of capture mode
    sweep_mark = error_mark();
    test_mode_reset("test_mode_reset");
    report_check("test_mode_reset", sweep_mark, 1'b1);
  endtask

  // In capture mode (test_mode 1, scan_en 0) the clocks run at speed and
  // the reset port reaches every register past the synchronizers. Released,
  // it leaves the outputs running. Asserted inside a clock phase, it clears
  // them on the next rising edge, in all four partitions. The output rules
  // are off meanwhile, since they follow the functional reset's timing.
  task automatic test_mode_reset(string check);
    logic [71:0] sample;
    bit          zero;

    write_ctrl(32'h3);
    wait_cycles(80);
    rules_on = 1'b0;
    @(negedge clk_core);
    test_mode = 1'b1;
    wait_cycles(8);
    if (dac_valid != 4'b1111) fail(check, $sformatf("valid %b in capture mode with the reset released", dac_valid));

    @(negedge clk_core);
    reset_jitter();
    rst_core_n = 1'b0;
    @(negedge clk_core);
    sample = dac_sample();
    zero   = 1'b1;
    for (int p = 0; p < 4; p++) if (sample[18 * p +: 18] != 18'd0) zero = 1'b0;
    if (!zero) fail(check, $sformatf("outputs %h at the first edge of the reset in capture mode", sample));

    // back to functional operation through a functional reset
    test_mode = 1'b0;
    reset_core_parity(0);
    rules_on = 1'b1;
  endtask

  // A tap write waits at the ports through a core reset, so that it is the
  // first access after it. The samples before the reset are not 0, but every
  // gate value after the reset is 0 until the next run, so the samples stay
  // 0 whatever the taps.
  task automatic reset_tap_first(int part, int gate, int parity, string check);
    int          fall;
    int          rise;
    int          tap;
    int          bad_edge;
    int          bad_part;
    logic [15:0] value;
    logic [71:0] sample;
    axi_result_t result;
    string       reason;

    write_ctrl(32'h3);
    wait_cycles(80);

    tap   = FIR_TAPS - 1;
    value = parity ? 16'h8000 : 16'h7FFF;
    fork
      core_reset_pulse((core_edge % 2 == parity) ? 0 : 1, fall, rise);
      begin
        wait_cycles(10);
        axi_write(tap_address(part, gate, tap), {16'h0000, value}, 4'hF, result);
      end
    join
    if (!core_reset_outcome_ok(result, 1'b1, fall, rise, reason)) begin
      fail(check, $sformatf("tap write of partition %0d gate %0d: %s", part, gate, reason));
    end else begin
      mirror.write(tap_address(part, gate, tap), {16'h0000, value}, 4'hF);
    end

    wait_observed(rise + 48);
    bad_edge = -1;
    bad_part = 0;
    for (int e = rise - 8; e <= rise + 48 && bad_edge < 0; e++) begin
      sample = observed_at(e);
      for (int p = 0; p < 4; p++) begin
        if (bad_edge < 0 && sample[18 * p +: 16] != 16'd0) begin
          bad_edge = e;
          bad_part = p;
        end
      end
    end
    if (bad_edge >= 0) begin
      sample = observed_at(bad_edge);
      fail(check, $sformatf("partition %0d sample %h at edge %0d, %0d after the reset, tap %0d of partition %0d gate %0d written at %0d",
                            bad_part, sample[18 * bad_part +: 16], bad_edge, bad_edge - rise, tap, part, gate, result.taken_edge));
    end
    read_compare(tap_address(part, gate, tap), check);
  endtask

  task automatic axi_reset_pulse(int delay, int length);
    wait_cycles(delay);
    reset_jitter();
    reset_axi_assert();
    repeat (length) @(posedge axi_aclk);
    @(negedge clk_core);
    reset_jitter();
    reset_axi_release();
    mirror.axi_reset();
  endtask

  task automatic sweep_axi_reset(sweep_kind_t kind, string check);
    int          length;
    axi_result_t result;
    axi_result_t next;
    logic [31:0] old_value;
    logic [31:0] new_value;
    logic [31:0] mask;
    logic [1:0]  resp;

    sweep_length(kind, length);
    for (int delay = 0; delay <= length + 1; delay++) begin
      write_checked(PROGRAM_ADDR, rng.program_word());
      mirror.expected(sweep_address(kind), old_value, mask, resp);
      new_value = rng.word();
      axi_drive_point();
      fork
        sweep_transfer(kind, new_value, result);
        axi_reset_pulse(delay, AXI_RESET_CYCLES);
      join

      // a completed transfer is judged, an aborted one is dropped
      if (result.done && result.resp != RESP_OKAY) begin
        fail(check, $sformatf("%s completed with %0d before the AXI4-Lite reset", kind.name(), result.resp));
      end
      if (result.done && kind == SWEEP_TAP_READ && result.data[15:0] != mirror.tap_value[3][1][0]) begin
        fail(check, $sformatf("tap read %h", result.data));
      end

      // the next transfer takes its own response
      axi_read(PROGRAM_ADDR, next);
      if (!next.done || next.resp != RESP_OKAY || next.data != {8'd0, mirror.program_reg}) begin
        fail(check, $sformatf("%s, reset %0d cycles in: next read gave %h answer %0d, expected %h",
                              kind.name(), delay, next.data, next.resp, {8'd0, mirror.program_reg}));
      end
      if (kind == SWEEP_TAP_READ) begin
        read_compare(sweep_address(kind), check);
      end else begin
        axi_read(sweep_address(kind), next);
        if (next.data == new_value) mirror.write(sweep_address(kind), new_value, 4'hF);
        else if (next.data != old_value || (result.done && result.resp == RESP_OKAY)) begin
          fail(check, $sformatf("swept word reads %h, old %h new %h", next.data, old_value, new_value));
        end
      end
      read_compare(CTRL_ADDR, check);
      check_neighbours(kind, check);
    end
  endtask

  task automatic run_reset_axi();
    int          trigger_edge;
    int          mark;
    int          sweep_mark;
    int          ninth_mark;
    axi_result_t result;

    watchdog_cycles = 60000;
    mark            = error_mark();

    for (int w = 0; w < 16; w++) write_wave_word(w, rng.wave(1'b0));
    write_random_sets(1, 1, 1'b0);
    write_random_taps();
    write_tap(3, 1, 0, 16'h4000);
    write_entry(0, 0, 16, 0, 1);
    sweep_setup();

    // sweeps during one long run, which then stops
    write_program(0, 0, 255);
    write_ctrl(32'h1);
    start_checked_run(2, "reset_axi", trigger_edge);
    wait_first_sample();
    sweep_mark = error_mark();
    sweep_axi_reset(SWEEP_TAP_READ, "axi_reset_sweep");
    sweep_axi_reset(SWEEP_WAVE_WRITE, "axi_reset_sweep");
    sweep_axi_reset(SWEEP_COEF_WRITE, "axi_reset_sweep");
    if (WIDE) begin
      ninth_mark = error_mark();
      sweep_axi_reset_entry("ninth_axi_reset");
      sweep_axi_reset_ext("ninth_axi_reset");
      report_check("ninth_axi_reset", ninth_mark, 1'b1);
    end
    stop_run({29'd0, 3'b101}, result);
    wait_model();
    read_expect(STATUS_ADDR, 32'd0, 32'h1, "axi_reset_stop");
    check_memories(0, 15, 1, 1, "axi_reset_memories");
    check_memories(99, 101, 8, 10, "axi_reset_memories");
    report_check("dr5_axi_reset_transfer", sweep_mark, 1'b1);
    report_check("axi_reset_playback", mark, 1'b1);
  endtask

  // both resets, together or overlapping by 6 cycles either way
  task automatic both_reset_pulse(int delay, int pattern);
    wait_cycles(delay);
    reset_jitter();
    case (pattern)
      0: begin
        reset_core_assert();
        reset_axi_assert();
        wait_cycles(CORE_RESET_CYCLES);
        reset_core_release();
        reset_axi_release();
      end
      1: begin
        reset_core_assert();
        wait_cycles(6);
        reset_axi_assert();
        wait_cycles(CORE_RESET_CYCLES - 6);
        reset_core_release();
        wait_cycles(6);
        reset_axi_release();
      end
      default: begin
        reset_axi_assert();
        wait_cycles(6);
        reset_core_assert();
        wait_cycles(CORE_RESET_CYCLES - 6);
        reset_axi_release();
        wait_cycles(6);
        reset_core_release();
      end
    endcase
    mirror.core_reset();
    model_reset();
  endtask

  task automatic run_reset_both();
    int          length;
    int          mark;
    axi_result_t result;
    string       case_name;
    bit          loaded;

    watchdog_cycles = 40000;
    mark            = error_mark();
    case_name       = "first_set";
    void'($value$plusargs("case=%s", case_name));

    // each cycle of a partition register read, three overlaps
    write_tap(2, 0, 0, 16'h4000);
    check_reset_values("reset_both_values", 1'b1);
    axi_drive_point();
    axi_read(tap_address(2, 0, 0), result);
    length = result.response_edge - result.request_edge;
    for (int pattern = 0; pattern < 3; pattern++) begin
      for (int delay = 0; delay <= length + 1; delay++) begin
        write_checked(PROGRAM_ADDR, rng.program_word());
        if (WIDE) write_checked(EXT_ADDR, 32'(1 + delay % 3));
        axi_drive_point();
        fork
          axi_read(tap_address(2, 0, 0), result);
          both_reset_pulse(delay, pattern);
        join
        if (result.done && !(result.resp == RESP_SLVERR || (result.resp == RESP_OKAY && result.data[15:0] == 16'h4000))) begin
          fail("reset_both_sweep", $sformatf("overlap %0d, reset %0d cycles in: read %h answer %0d", pattern, delay, result.data, result.resp));
        end
        read_expect(tap_address(2, 0, 0), 32'h4000, 32'hFFFFFFFF, "reset_both_sweep");
        read_expect(PROGRAM_ADDR, 32'd0, 32'hFFFFFFFF, "reset_both_sweep");
        if (WIDE) read_expect(EXT_ADDR, 32'd0, 32'hFFFFFFFF, "reset_both_sweep");
      end
    end
    check_reset_values("reset_both_values", 1'b0);
    report_check("reset_both_sweep", mark, 1'b1);

    // normal operation afterwards
    mirror.ignored_count = -1;
    replay(case_name, loaded);
    report_check({"case_", case_name}, mark, loaded, "case not loaded");
  endtask

  // --------------------------------------------------------------------------
  // Trigger, START, STOP, IGNORED and STATUS
  // --------------------------------------------------------------------------

  task automatic run_trigger();
    int          trigger_a;
    int          trigger_b;
    int          trigger_target;
    int          first_a;
    int          first_b;
    int          spread;
    int          mark;
    int          part_mark;
    int          trigger_edge;
    int          read_edge0;
    axi_result_t result;
    axi_result_t start_result;
    logic [31:0] value;
    logic [71:0] idle;
    int          status_taken [32];
    int          status_response [32];
    logic [31:0] status_value [32];
    int          status_reads;
    int          words;
    bit          entry_ok;
    int          previous_entry;
    int          stop_low;
    int          stop_high;
    int          stop_read;
    int          stop_edge;
    int          start_edge;
    logic [31:0] count;

    watchdog_cycles = 260000;
    mark            = error_mark();

    for (int w = 0; w < 8; w++) write_wave_word(w, rng.wave(1'b0));
    write_random_sets(1, 3, 1'b0);
    write_random_taps();
    write_entry(0, 0, 2, 0, 1);
    write_entry(1, 2, 2, 0, 2);
    write_entry(2, 4, 4, 0, 3);
    write_entry(3, 0, 8, 255, 1);

    // first sample 20 or 21 edges after the trigger, in both phases
    part_mark = error_mark();
    write_program(0, 0, 0);
    write_ctrl(32'h1);
    start_checked_run(2, "trigger_a", trigger_a);
    wait_model();
    first_a = model_first_sample;
    trigger_target = trigger_a + 1 + 2 * ((core_edge - trigger_a) / 2 + 8);
    wait_edge(trigger_target - 2);
    start_checked_run(2, "trigger_b", trigger_b);
    if (trigger_b != trigger_target) fail("trigger_spread", $sformatf("trigger at %0d, meant %0d", trigger_b, trigger_target));
    wait_model();
    first_b = model_first_sample;
    spread  = (first_b - (trigger_b - trigger_a - 1)) - first_a;
    $display("TRIGGER edges %0d and %0d: first samples %0d and %0d cycles later", trigger_a, trigger_b,
             first_a - trigger_a, first_b - trigger_b);
    if (first_a - trigger_a < 20 || first_a - trigger_a > 21 || first_b - trigger_b < 20 || first_b - trigger_b > 21) begin
      fail("trigger_timing", "first sample outside T+20 to T+21");
    end
    if (spread != 0 && spread != 2) fail("trigger_spread", $sformatf("spread %0d", spread));
    report_check("trigger_timing", part_mark, 1'b1);

    // trigger with ARM 0, ignored and not counted
    part_mark = error_mark();
    write_ctrl(32'h0);
    idle = observed_at(core_edge - 1);
    pulse_trigger(trigger_edge);
    wait_cycles(40);
    for (int e = trigger_edge; e < core_edge; e++) begin
      if (observed_at(e) != ((e - trigger_edge) % 2 == 0 ? observed_at(trigger_edge) : observed_at(trigger_edge + 1))) begin
        fail("trigger_arm_zero", $sformatf("output changed at edge %0d after a trigger with ARM 0", e));
        break;
      end
    end
    read_expect(STATUS_ADDR, 32'd0, 32'h1, "trigger_arm_zero");
    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "trigger_arm_zero");
    report_check("trigger_arm_zero", part_mark, 1'b1);

    // START by register, with ARM 0
    part_mark = error_mark();
    write_program(2, 2, 0);
    axi_write(CTRL_ADDR, 32'h2, 4'hF, start_result);
    if (!start_result.done || start_result.resp != RESP_OKAY) fail("start_register", "START write failed");
    start_edge = start_result.taken_edge + CONTROL_TAKE_EDGES;
    model_start(start_edge, start_edge, 2, 1'b0, "start_register");
    read_expect(CTRL_ADDR, 32'd0, 32'hFFFFFFFF, "start_register");
    wait_model();
    $display("START taken at edge %0d, first sample at %0d", start_edge, model_first_sample);
    report_check("start_register", part_mark, 1'b1);

    // STATUS.RUNNING and ENTRY over a three-entry program
    part_mark      = error_mark();
    previous_entry = model_slot_entry[model_words - 1];
    write_program(0, 2, 1);
    write_ctrl(32'h1);
    start_checked_run(2, "status", trigger_edge);
    status_reads = 0;
    while (model_busy && status_reads < 32) begin
      axi_read(STATUS_ADDR, result);
      status_taken[status_reads]    = result.taken_edge;
      status_response[status_reads] = result.response_edge;
      status_value[status_reads]    = result.data;
      status_reads = status_reads + 1;
    end
    wait_model();
    read_edge0 = model_first_sample - 9;
    words      = model_words;
    for (int i = 0; i < status_reads; i++) begin
      if (status_taken[i] > trigger_edge + 1 && status_response[i] < read_edge0 + 8 * (words - 1)) begin
        if (!status_value[i][0]) fail("status_running", $sformatf("RUNNING 0 at edge %0d during the run", status_taken[i]));
        entry_ok = status_taken[i] <= read_edge0 && int'(status_value[i][15:8]) == previous_entry;
        for (int n = 0; n < words; n++) begin
          if (read_edge0 + 8 * n >= status_taken[i] - 16 && read_edge0 + 8 * n <= status_response[i] + 8
              && model_slot_entry[n] == int'(status_value[i][15:8])) entry_ok = 1'b1;
        end
        if (!entry_ok) begin
          fail("status_entry", $sformatf("ENTRY %0d in a read taken at edge %0d and answered at %0d, words read from edge %0d every 8 cycles",
                                         status_value[i][15:8], status_taken[i], status_response[i], read_edge0));
        end
      end
      if (status_taken[i] > read_edge0 + 8 * (words - 1) + 1 && status_value[i][0]) begin
        fail("status_running", $sformatf("RUNNING 1 at edge %0d after the last read at %0d", status_taken[i], read_edge0 + 8 * (words - 1)));
      end
    end
    read_expect(STATUS_ADDR, {16'd0, 8'(model_slot_entry[words - 1]), 8'd0}, 32'hFFFFFFFF, "status_after_run");
    report_check("status_running_entry", part_mark, 1'b1);

    // RUNNING read at every cycle near the start and the end of a run
    part_mark = error_mark();
    write_program(0, 0, 0);
    for (int offset = 0; offset < 20; offset++) begin
      start_checked_run(1, "running_edges", trigger_edge);
      wait_edge(trigger_edge + offset + ((offset < 8) ? 0 : 4));
      axi_read(STATUS_ADDR, result);
      wait_model();
      read_edge0 = model_first_sample - 9;
      if (result.taken_edge > trigger_edge && result.response_edge < read_edge0 + 8 && !result.data[0]) begin
        fail("status_running", $sformatf("RUNNING 0 in a read from edge %0d to %0d, trigger %0d, last read %0d",
                                         result.taken_edge, result.response_edge, trigger_edge, read_edge0 + 8));
      end
      if (result.taken_edge > read_edge0 + 8 && result.data[0]) begin
        fail("status_running", $sformatf("RUNNING 1 in a read from edge %0d, last read %0d", result.taken_edge, read_edge0 + 8));
      end
    end
    report_check("status_running_edges", part_mark, 1'b1);

    // a second trigger at every cycle of a run is ignored
    part_mark = error_mark();
    for (int gap = 3; gap < 19; gap++) begin
      write_checked(IGNORED_ADDR, 32'd0);
      start_checked_run(2, "trigger_again", trigger_edge);
      trigger_target = trigger_edge + gap;
      wait_edge(trigger_target - 2);
      pulse_trigger(trigger_b);
      wait_model();
      if (trigger_b != trigger_target || trigger_b >= model_first_sample - 1) begin
        fail("trigger_again", $sformatf("second trigger at %0d, meant %0d", trigger_b, trigger_target));
      end
      read_expect(IGNORED_ADDR, 32'd1, 32'hFFFFFFFF, "trigger_again");
    end
    write_checked(IGNORED_ADDR, 32'd0);
    report_check("trigger_while_running", part_mark, 1'b1);

    // entries counted modulo 256, then SETS holds the last set
    part_mark = error_mark();
    write_entry(255, 6, 2, 0, 2);
    write_program(255, 0, 1);
    start_checked_run(2, "entry_wrap", trigger_edge);
    wait_model();
    if (model_words != 8) fail("entry_wrap", $sformatf("%0d words played, 8 expected", model_words));
    for (int p = 0; p < 4; p++) read_expect(sets_address(p), 32'h0101, 32'hFFFFFFFF, "sets_after_run");
    report_check("entry_wrap", part_mark, 1'b1);

    // START and a trigger edge together while idle
    part_mark = error_mark();
    write_program(2, 2, 0);
    for (int delay = 0; delay < 12; delay++) begin
      write_checked(IGNORED_ADDR, 32'd0);
      axi_drive_point();
      fork
        axi_write(CTRL_ADDR, 32'h3, 4'hF, start_result);
        begin
          wait_cycles(delay);
          pulse_trigger(trigger_edge);
        end
      join
      start_edge = start_result.taken_edge + CONTROL_TAKE_EDGES;
      if (trigger_edge < start_edge) start_edge = trigger_edge;
      model_start(start_edge, start_edge, 2, 1'b0, "start_with_trigger");
      wait_model();
      read_expect(IGNORED_ADDR, 32'd1, 32'hFFFFFFFF, "start_with_trigger");
    end
    write_checked(IGNORED_ADDR, 32'd0);
    report_check("start_with_trigger", part_mark, 1'b1);

    // START and STOP in one write while idle
    part_mark = error_mark();
    write_ctrl(32'h0);
    axi_write(CTRL_ADDR, 32'h6, 4'hF, start_result);
    start_edge = start_result.taken_edge + CONTROL_TAKE_EDGES;
    model_start(start_edge, start_edge, 2, 1'b0, "start_and_stop");
    wait_model();
    if (model_words != 4) fail("start_and_stop", $sformatf("%0d words played, 4 expected", model_words));
    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "start_and_stop");
    report_check("start_and_stop_idle", part_mark, 1'b1);

    // STOP close to the trigger, before or after the first word
    part_mark = error_mark();
    write_program(0, 0, 0);
    write_ctrl(32'h1);
    for (int delay = 0; delay < 10; delay++) begin
      axi_drive_point();
      fork
        pulse_trigger(trigger_edge);
        begin
          wait_cycles(delay);
          axi_write(CTRL_ADDR, 32'h5, 4'hF, result);
        end
      join
      stop_edge = result.taken_edge + CONTROL_TAKE_EDGES;
      stop_read = 1 << 30;
      stop_low  = 1 << 30;
      stop_high = 1 << 30;
      if (stop_edge > trigger_edge) begin
        stop_read = stop_edge + 2;
        stop_low  = floor_div(stop_read - trigger_edge - 12, 8);
        stop_high = floor_div(stop_read - trigger_edge - 11, 8);
      end
      model_start(trigger_edge, trigger_edge, 2, 1'b0, "early_stop");
      model_stop_low  = stop_low;
      model_stop_high = stop_high;
      model_stop_read = stop_read;
      wait_model();
      $display("STOP taken %0d cycles after the trigger: %0d words played", stop_edge - trigger_edge, model_words);
      read_expect(STATUS_ADDR, 32'd0, 32'h1, "early_stop");
      read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "early_stop");
    end
    report_check("stop_before_first_word", part_mark, 1'b1);

    // triggers and STARTs while running
    part_mark = error_mark();
    write_program(3, 3, 255);
    write_ctrl(32'h1);
    start_checked_run(2, "ignored", trigger_edge);
    wait_first_sample();
    for (int i = 0; i < 5; i++) begin
      pulse_trigger(trigger_edge);
      wait_cycles(2);
    end
    read_expect(IGNORED_ADDR, 32'd5, 32'hFFFFFFFF, "ignored_count");
    @(negedge clk_core);
    trigger = 1'b1;
    wait_cycles(20);
    trigger = 1'b0;
    read_expect(IGNORED_ADDR, 32'd6, 32'hFFFFFFFF, "ignored_count");
    write_checked(CTRL_ADDR, 32'h3);
    read_expect(IGNORED_ADDR, 32'd7, 32'hFFFFFFFF, "ignored_count");
    read_expect(STATUS_ADDR, 32'h0301, 32'hFFFFFFFF, "ignored_status");
    write_checked(IGNORED_ADDR, rng.word());
    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "ignored_clear");
    for (int delay = 0; delay < 10; delay++) begin
      pulse_trigger(trigger_edge);
      axi_drive_point();
      fork
        axi_write(IGNORED_ADDR, 32'd0, 4'hF, result);
        begin
          wait_cycles(delay);
          pulse_trigger(trigger_edge);
        end
      join
      axi_read(IGNORED_ADDR, start_result);
      count = start_result.data;
      if (!((trigger_edge < result.taken_edge && count == 0) || (trigger_edge > result.response_edge && count == 1)
            || (trigger_edge >= result.taken_edge && trigger_edge <= result.response_edge && count <= 1))) begin
        fail("ignored_clear", $sformatf("IGNORED %0d after a clear taken from edge %0d to %0d and a trigger at %0d",
                                        count, result.taken_edge, result.response_edge, trigger_edge));
      end
    end
    write_checked(IGNORED_ADDR, 32'd0);

    // START and a trigger edge together while running
    for (int delay = 0; delay < 4; delay++) begin
      axi_drive_point();
      fork
        axi_write(CTRL_ADDR, 32'h3, 4'hF, result);
        begin
          wait_cycles(delay);
          pulse_trigger(trigger_edge);
        end
      join
    end
    read_expect(IGNORED_ADDR, 32'd8, 32'hFFFFFFFF, "ignored_both");
    write_checked(IGNORED_ADDR, 32'd0);
    report_check("ignored_count", part_mark, 1'b1);

    // saturation, one trigger edge every 2 cycles
    part_mark = error_mark();
    for (int i = 0; i < 65540; i++) begin
      @(negedge clk_core);
      trigger = 1'b1;
      @(negedge clk_core);
      trigger = 1'b0;
    end
    read_expect(IGNORED_ADDR, 32'h0000FFFF, 32'hFFFFFFFF, "ignored_saturates");
    write_checked(IGNORED_ADDR, 32'd0);
    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "ignored_saturates");
    report_check("ignored_saturates", part_mark, 1'b1);

    // STOP and START in one write while running, START counted
    part_mark = error_mark();
    stop_run(32'h7, result);
    wait_model();
    $display("STOP taken at edge %0d, run ended after word %0d", result.taken_edge + CONTROL_TAKE_EDGES, model_words - 1);
    read_expect(STATUS_ADDR, 32'd0, 32'h1, "stop_run");
    read_expect(CTRL_ADDR, 32'd1, 32'hFFFFFFFF, "stop_run");
    read_expect(IGNORED_ADDR, 32'd1, 32'hFFFFFFFF, "stop_run");
    report_check("stop_run", part_mark, 1'b1);

    // STOP in every cycle of a word, in both vector phases
    part_mark = error_mark();
    stop_phases("stop_phase_even");
    reset_core_parity(1);
    stop_phases("stop_phase_odd");
    report_check("stop_phases", part_mark, 1'b1);
    report_check("trigger", mark, 1'b1);
  endtask

  // STOP at each of 16 cycles into a run of two-word and four-word segments
  task automatic stop_phases(string tag);
    int          trigger_edge;
    axi_result_t result;

    write_program(0, 2, 255);
    write_ctrl(32'h1);
    for (int offset = 0; offset < 16; offset++) begin
      start_checked_run(2, tag, trigger_edge);
      wait_first_sample();
      wait_edge(model_first_sample - 9 + 24 + offset);
      stop_run(32'h5, result);
      wait_model();
      read_expect(STATUS_ADDR, 32'd0, 32'h1, tag);
    end
  endtask

  // --------------------------------------------------------------------------
  // Trigger edge selection: CTRL.FALLING
  // --------------------------------------------------------------------------

  function automatic logic [31:0] ctrl_word(bit falling, bit arm);
    return 32'({falling, 2'b00, arm});
  endfunction

  // trigger level from the next edge on, returned in edge_number
  task automatic drive_trigger(input bit level, output int edge_number);
    @(negedge clk_core);
    run_possible = 1'b1;
    trigger      = level;
    edge_number  = core_edge + 1;
  endtask

  task automatic drive_trigger_parity(input bit level, input int parity, output int edge_number);
    @(negedge clk_core);
    if ((core_edge + 1) % 2 != parity) @(negedge clk_core);
    run_possible = 1'b1;
    trigger      = level;
    edge_number  = core_edge + 1;
  endtask

  // No run from edge from_edge to until_edge: the outputs keep their
  // two-cycle pattern, and then RUNNING is 0 and IGNORED holds its count.
  task automatic expect_no_run(input int from_edge, input int until_edge, input int ignored, input string check,
                               input string what);
    wait_observed(until_edge);
    for (int e = from_edge + 2; e <= until_edge; e++) begin
      if (observed_at(e) != observed_at(e - 2)) begin
        fail(check, $sformatf("%s: outputs changed at edge %0d", what, e));
        break;
      end
    end
    read_expect(STATUS_ADDR, 32'd0, 32'h1, check);
    read_expect(IGNORED_ADDR, 32'(ignored), 32'hFFFFFFFF, check);
  endtask

  // An edge of the kind selected starts a checked run. A trigger that rests
  // on the far level first steps back, with an edge of the other kind.
  task automatic selected_edge_run(input string check);
    int start_edge;

    if (trigger != mirror.ctrl_falling) drive_trigger(mirror.ctrl_falling, start_edge);
    wait_cycles(3);
    drive_trigger(!mirror.ctrl_falling, start_edge);
    model_start(start_edge, start_edge, 2, 1'b0, check);
    wait_model();
    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, check);
  endtask

  // ID revision and value
  task automatic falling_id();
    int mark;

    mark = error_mark();
    read_expect(ID_ADDR, 32'h00000030, 32'h000000F0, "falling_id");
    read_expect(ID_ADDR, 32'h56474D30 | 32'(FIR_TAPS), 32'hFFFFFFFF, "falling_id");
    report_check("falling_id", mark, 1'b1);
  endtask

  // With FALLING 1 a rising edge while idle starts nothing and is not
  // counted, and the falling edge starts the run, at both edge parities.
  task automatic falling_start();
    int mark;
    int quiet_from;
    int rise_edge;
    int fall_edge;

    mark = error_mark();
    write_program(0, 0, 0);
    write_ctrl(ctrl_word(1'b1, 1'b1));
    write_checked(IGNORED_ADDR, 32'd0);
    for (int parity = 0; parity < 2; parity++) begin
      quiet_from = core_edge;
      drive_trigger(1'b1, rise_edge);
      expect_no_run(quiet_from, rise_edge + 32, 0, "falling_start", "rising edge with FALLING 1");
      drive_trigger_parity(1'b0, parity, fall_edge);
      model_start(fall_edge, fall_edge, 2, 1'b0, "falling_start");
      wait_model();
      $display("FALLING edge at %0d: first sample %0d cycles later", fall_edge, model_first_sample - fall_edge);
      read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "falling_start");
    end
    report_check("falling_start", mark, 1'b1);
  endtask

  // CTRL reads FALLING back at bit 3 with ARM, START and STOP read 0, and
  // unused bits 0. START and STOP are written with FALLING in one write.
  task automatic falling_readback();
    int          mark;
    int          start_edge;
    logic [31:0] value;

    mark = error_mark();
    write_program(0, 0, 0);
    for (int i = 0; i < 4; i++) begin
      value = 32'hFFFFFFF0 | ctrl_word(i[1], i[0]);
      write_checked(CTRL_ADDR, value & ~32'h6);
      read_expect(CTRL_ADDR, ctrl_word(i[1], i[0]), 32'hFFFFFFFF, "falling_readback");
    end

    // STOP while idle, then START with FALLING and ARM
    write_checked(CTRL_ADDR, 32'hFFFFFFFC);
    read_expect(CTRL_ADDR, 32'h00000008, 32'hFFFFFFFF, "falling_readback");
    write_checked(CTRL_ADDR, 32'h0000000B);
    start_edge = access_result.taken_edge + CONTROL_TAKE_EDGES;
    model_start(start_edge, start_edge, 2, 1'b0, "falling_readback");
    read_expect(CTRL_ADDR, 32'h00000009, 32'hFFFFFFFF, "falling_readback");
    wait_model();
    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "falling_readback");
    report_check("falling_readback", mark, 1'b1);
  endtask

  // Writes without byte 0's strobe, with START and the other value of
  // FALLING and ARM in the data, leave CTRL and start nothing. The falling
  // edge then still starts the run.
  task automatic falling_strobe();
    int          mark;
    int          quiet_from;
    int          trigger_edge;
    logic [3:0]  strobes [5];
    logic [31:0] held;

    mark    = error_mark();
    strobes = '{4'h0, 4'h2, 4'h4, 4'h8, 4'hE};
    write_program(2, 2, 0);
    write_checked(IGNORED_ADDR, 32'd0);
    for (int turn = 0; turn < 2; turn++) begin
      held = (turn == 0) ? ctrl_word(1'b1, 1'b1) : ctrl_word(1'b0, 1'b0);
      write_ctrl(held);
      foreach (strobes[i]) begin
        quiet_from = core_edge;
        write_checked(CTRL_ADDR, ~held & 32'hFFFFFFFB, strobes[i], "falling_strobe");
        read_expect(CTRL_ADDR, held, 32'hFFFFFFFF, "falling_strobe");
        expect_no_run(quiet_from, core_edge + 24, 0, "falling_strobe", $sformatf("write with strobes %h", strobes[i]));
      end
    end

    // a byte-0 write sets both bits, and the falling edge starts the run
    write_checked(CTRL_ADDR, 32'hFFFFFF09, 4'h1, "falling_strobe");
    read_expect(CTRL_ADDR, 32'h00000009, 32'hFFFFFFFF, "falling_strobe");
    write_program(0, 0, 0);
    pulse_trigger(trigger_edge);
    model_start(trigger_edge + 2, trigger_edge + 2, 2, 1'b0, "falling_strobe");
    wait_model();
    report_check("falling_strobe", mark, 1'b1);
  endtask

  // FALLING written during a run, then IGNORED against the count
  task automatic falling_change(input bit falling, input int count);
    wait_cycles(4);
    write_ctrl(ctrl_word(falling, 1'b1));
    wait_cycles(4);
    read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored_change");
  endtask

  // During a run only edges of the selected kind are counted, and a change
  // of FALLING with the trigger held is no edge.
  task automatic falling_ignored();
    int          mark;
    int          edge_number;
    int          count;
    axi_result_t result;

    mark = error_mark();
    write_program(3, 3, 0);
    write_ctrl(ctrl_word(1'b1, 1'b1));
    write_checked(IGNORED_ADDR, 32'd0);
    drive_trigger(1'b1, edge_number);
    wait_cycles(8);
    drive_trigger(1'b0, edge_number);
    model_start(edge_number, edge_number, 2, 1'b0, "falling_ignored");
    wait_first_sample();
    read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, "falling_ignored");

    // each edge read on its own
    count = 0;
    for (int i = 0; i < 3; i++) begin
      drive_trigger(1'b1, edge_number);
      wait_cycles(4);
      read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored");
      drive_trigger(1'b0, edge_number);
      count = count + 1;
      wait_cycles(4);
      read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored");
    end

    // short pulses, one falling edge each
    for (int i = 0; i < 5; i++) begin
      pulse_trigger(edge_number);
      wait_cycles(2);
    end
    count = count + 5;
    read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored");

    // FALLING changed in both directions with the trigger high and low
    drive_trigger(1'b1, edge_number);
    falling_change(1'b0, count);
    drive_trigger(1'b0, edge_number);
    falling_change(1'b1, count);
    falling_change(1'b0, count);
    drive_trigger(1'b1, edge_number);
    count = count + 1;
    falling_change(1'b1, count);
    drive_trigger(1'b0, edge_number);
    count = count + 1;
    wait_cycles(4);
    read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored_change");

    stop_run(ctrl_word(1'b1, 1'b1) | 32'(1 << CTRL_STOP), result);
    wait_model();
    read_expect(STATUS_ADDR, 32'd0, 32'h1, "falling_ignored");
    read_expect(IGNORED_ADDR, 32'(count), 32'hFFFFFFFF, "falling_ignored");
    read_expect(CTRL_ADDR, ctrl_word(1'b1, 1'b1), 32'hFFFFFFFF, "falling_ignored");
    write_checked(IGNORED_ADDR, 32'd0);
    report_check("falling_ignored", mark, 1'b1);
  endtask

  // One CTRL write that changes FALLING, taken by the core domain at edge
  // W. The trigger steps at edge W + delta (kind 0 rising, 1 falling) or is
  // held (kind 2 low, 3 high). The step starts a run only if its kind is
  // selected at its edge, by the new value from W on. The step is driven
  // from the handshake, which comes 2 edges before W.
  task automatic falling_write_edge(input bit old_falling, input int kind, input int delta, input string check);
    bit          new_falling;
    bit          first_level;
    bit          last_level;
    bit          selected;
    bit          starts;
    int          waited;
    int          step_edge;
    int          take_edge;
    int          quiet_from;
    string       what;
    axi_result_t result;

    new_falling = !old_falling;
    first_level = kind == 1 || kind == 3;
    last_level  = kind == 0 || kind == 3;

    // disarmed while the trigger takes its first level
    write_ctrl(ctrl_word(old_falling, 1'b0));
    drive_trigger(first_level, step_edge);
    write_ctrl(ctrl_word(old_falling, 1'b1));
    write_checked(IGNORED_ADDR, 32'd0);
    quiet_from = core_edge;

    step_edge = -1;
    axi_drive_point();
    fork
      axi_write(CTRL_ADDR, ctrl_word(new_falling, 1'b1), 4'hF, result);
      if (kind < 2) begin
        waited = 0;
        do begin
          @(posedge axi_aclk);
          waited = waited + 1;
        end while (!(s_axi_awvalid && s_axi_awready) && waited < 100);
        repeat (delta + 2) @(negedge clk_core);
        run_possible = 1'b1;
        trigger      = last_level;
        step_edge    = core_edge + 1;
      end
    join
    if (!result.done || result.resp != RESP_OKAY) fail(check, $sformatf("CTRL write answered %0d", result.resp));
    else mirror.write(CTRL_ADDR, ctrl_word(new_falling, 1'b1), 4'hF);

    take_edge = result.taken_edge + CONTROL_TAKE_EDGES;
    case (kind)
      0:       what = {"rising at ", from_w(step_edge - take_edge)};
      1:       what = {"falling at ", from_w(step_edge - take_edge)};
      2:       what = "held low";
      default: what = "held high";
    endcase
    what = $sformatf("FALLING %0d to %0d taken at edge %0d (W), trigger %s", old_falling, new_falling, take_edge, what);
    if (kind < 2 && step_edge - take_edge != delta) fail(check, {what, ", meant ", from_w(delta)});

    selected = (step_edge >= take_edge) ? new_falling : old_falling;
    starts   = kind < 2 && (kind == 1) == selected;
    if (starts) begin
      $display("%s: run expected", what);
      model_start(step_edge, step_edge, 2, 1'b0, check);
      wait_model();
      read_expect(IGNORED_ADDR, 32'd0, 32'hFFFFFFFF, check);
    end else begin
      $display("%s: no run expected", what);
      expect_no_run(quiet_from, ((step_edge > take_edge) ? step_edge : take_edge) + 30, 0, check, what);
      selected_edge_run(check);
    end
  endtask

  // every write, kind and delta, in both vector phases
  task automatic falling_write_sweep();
    int mark;

    mark = error_mark();
    for (int parity = 0; parity < 2; parity++) begin
      reset_core_parity(parity);
      write_program(0, 0, 0);
      for (int old_falling = 0; old_falling < 2; old_falling++) begin
        for (int kind = 0; kind < 4; kind++) begin
          for (int delta = -1; delta <= ((kind < 2) ? 1 : -1); delta++) falling_write_edge(old_falling[0], kind, delta, "falling_write_edge");
        end
      end
    end
    report_check("falling_write_edge", mark, 1'b1);
  endtask

  // An AXI4-Lite reset of the minimum length at each cycle of a write to
  // PROGRAM, or to CTRL with its own value, keeps FALLING and ARM. A read of
  // CTRL is presented in the first cycle after each reset.
  task automatic falling_axi_reset();
    int          mark;
    int          length;
    int          trigger_edge;
    string       target [2];
    axi_result_t result;
    axi_result_t first;

    mark   = error_mark();
    target = '{"PROGRAM", "CTRL"};
    write_ctrl(ctrl_word(1'b1, 1'b0));
    axi_reset_pulse(2, AXI_RESET_CYCLES);
    read_expect(CTRL_ADDR, ctrl_word(1'b1, 1'b0), 32'hFFFFFFFF, "falling_axi_reset");

    write_ctrl(ctrl_word(1'b1, 1'b1));
    axi_drive_point();
    axi_write(PROGRAM_ADDR, {8'd0, mirror.program_reg}, 4'hF, result);
    length = result.response_edge - result.request_edge;
    for (int delay = 0; delay <= length + 1; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        axi_drive_point();
        fork
          if (kind == 0) axi_write(PROGRAM_ADDR, {8'd0, mirror.program_reg}, 4'hF, result);
          else axi_write(CTRL_ADDR, ctrl_word(1'b1, 1'b1), 4'hF, result);
          begin
            axi_reset_pulse(delay, AXI_RESET_CYCLES);
            axi_read(CTRL_ADDR, first);
          end
        join
        reset_first_read(first, axi_reset_rise, ctrl_word(1'b1, 1'b1),
                         $sformatf("AXI4-Lite reset %0d cycles into a write of %s", delay, target[kind]), "falling_axi_reset");
      end
    end

    // the falling edge still starts the run
    write_program(0, 0, 0);
    pulse_trigger(trigger_edge);
    model_start(trigger_edge + 2, trigger_edge + 2, 2, 1'b0, "falling_axi_reset");
    wait_model();
    report_check("falling_axi_reset", mark, 1'b1);
  endtask

  // A core reset of the minimum length at each cycle of a write to PROGRAM
  // or to a tap, with the reset value so that either outcome leaves the
  // same state, clears FALLING and ARM.
  task automatic falling_core_reset();
    int          mark;
    int          length;
    int          fall;
    int          rise;
    string       target [2];
    axi_result_t result;
    axi_result_t first;

    mark   = error_mark();
    target = '{"PROGRAM", "a tap"};
    for (int p = 0; p < 4; p++) write_tap(p, 0, 0, TAP0_RESET);
    axi_drive_point();
    axi_write(tap_address(0, 0, 0), {16'h0000, TAP0_RESET}, 4'hF, result);
    length = result.response_edge - result.request_edge;
    for (int delay = 0; delay <= length + 1; delay++) begin
      for (int kind = 0; kind < 2; kind++) begin
        write_ctrl(ctrl_word(1'b1, 1'b1));
        write_program(0, 0, 0);
        axi_drive_point();
        fork
          if (kind == 0) axi_write(PROGRAM_ADDR, 32'd0, 4'hF, result);
          else axi_write(tap_address(delay % 4, 0, 0), {16'h0000, TAP0_RESET}, 4'hF, result);
          begin
            core_reset_pulse(delay, fall, rise);
            axi_read(CTRL_ADDR, first);
          end
        join
        reset_first_read(first, rise, 32'd0, $sformatf("core reset %0d cycles into a write of %s", delay, target[kind]),
                         "falling_core_reset");
      end
    end
    report_check("falling_core_reset", mark, 1'b1);
  endtask

  // The read of CTRL, presented in the first axi_aclk cycle after the
  // release at edge rise.
  function automatic void reset_first_read(axi_result_t first, int rise, logic [31:0] value, string what, string check);
    if (first.request_edge > rise + 2) begin
      fail(check, $sformatf("%s: read of CTRL presented at edge %0d, the reset released at %0d", what, first.request_edge, rise));
    end
    if (!first.done || first.resp != RESP_OKAY || first.data != value) begin
      fail(check, $sformatf("%s: first read of CTRL gave %h answer %0d, expected %h", what, first.data, first.resp, value));
    end
  endfunction

  task automatic run_falling();
    int mark;

    mark = error_mark();
    run_case_check("falling", "");
    watchdog_cycles = core_edge + 60000;

    // entries of two words, eight words, and eight words played 256 times
    for (int w = 0; w < 8; w++) write_wave_word(w, rng.wave(1'b0));
    write_random_sets(1, 3, 1'b0);
    write_random_taps();
    write_entry(0, 0, 2, 0, 1);
    write_entry(2, 0, 8, 0, 3);
    write_entry(3, 0, 8, 255, 2);

    falling_id();
    falling_start();
    falling_readback();
    falling_strobe();
    falling_ignored();
    falling_write_sweep();
    falling_axi_reset();
    falling_core_reset();
    report_check("falling", mark, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Handover at the resets and the clear of IGNORED
  // --------------------------------------------------------------------------

  localparam int HANDOVER_ENTRY    = 5;
  localparam int WITHDRAWN_ENTRY   = 9;
  localparam int WITHDRAWN_WORD    = 17;
  localparam int WITHDRAWN_LANE    = 6;
  localparam int CORE_RESET_ACTS   = 4;
  localparam int CORE_RESET_LEAVES = 4;

  function automatic logic [3:0] observed_valid(int edge_number);
    logic [71:0] sample;

    sample = observed_at(edge_number);
    return {sample[71], sample[53], sample[35], sample[17]};
  endfunction

  // One transfer withdrawn by an AXI4-Lite reset. Its VALIDs are first
  // sampled at axi_aclk edge n with the slave idle, and the reset falls in
  // the first (phase 0) or the second (phase 1) clk_core low phase after n,
  // with every VALID lowered at once. The readies rise at edge n+1 with no
  // VALID left to meet them.
  task automatic withdraw_transfer(input bit is_write, input logic [16:0] address, input logic [31:0] data,
                                   input int phase, input string check);
    int first_edge;
    bit early_ready;
    bit late_ready;
    bit valid_left;

    wait_cycles(6);
    axi_drive_point();
    if (is_write) begin
      s_axi_awaddr  = address;
      s_axi_wdata   = data;
      s_axi_wstrb   = 4'hF;
      s_axi_awvalid = 1'b1;
      s_axi_wvalid  = 1'b1;
    end else begin
      s_axi_araddr  = address;
      s_axi_arvalid = 1'b1;
    end

    @(posedge axi_aclk);
    first_edge  = core_edge;
    early_ready = s_axi_awready | s_axi_wready | s_axi_arready;
    repeat (phase + 1) @(negedge clk_core);
    reset_jitter();
    reset_axi_assert();

    @(posedge axi_aclk);
    late_ready = is_write ? s_axi_awready & s_axi_wready : s_axi_arready;
    valid_left = s_axi_awvalid | s_axi_wvalid | s_axi_arvalid;
    if (valid_left) begin
      fail(check, $sformatf("a VALID still high at edge %0d, after the AXI4-Lite reset fell", core_edge));
    end
    if (early_ready || !late_ready) begin
      fail(check, $sformatf("readies %0d at edge %0d and %0d at edge %0d, the VALIDs withdrawn between them",
                            early_ready, first_edge, late_ready, core_edge));
    end
    repeat (AXI_RESET_CYCLES - 1) @(posedge axi_aclk);
    @(negedge clk_core);
    reset_jitter();
    reset_axi_release();
    mirror.axi_reset();
  endtask

  // Writes of a waveform lane, of CTRL with START and of an entry, and a
  // read, each withdrawn in both phases. The new data differs from the old
  // in every byte, and the word is read back 12 cycles after the release.
  task automatic withdrawn_transfers();
    int          mark;
    int          quiet_from;
    logic [16:0] lane;
    logic [16:0] entry;
    logic [31:0] old_value;
    logic [31:0] mask;
    logic [1:0]  resp;

    lane  = wave_address(WITHDRAWN_WORD, WITHDRAWN_LANE);
    entry = segment_address(WITHDRAWN_ENTRY);

    // waveform lane
    mark = error_mark();
    for (int phase = 0; phase < 2; phase++) begin
      write_checked(lane, rng.word());
      mirror.expected(lane, old_value, mask, resp);
      withdraw_transfer(1'b1, lane, ~old_value, phase, "withdrawn_write");
      wait_cycles(2 * AXI_RESET_CYCLES);
      read_compare(lane, "withdrawn_write");
    end
    report_check("withdrawn_write", mark, 1'b1);

    // CTRL with ARM, START and FALLING, from a core reset of each vector
    // phase, so that a run that starts shows in this check alone
    mark = error_mark();
    for (int phase = 0; phase < 2; phase++) begin
      reset_core_parity(phase);
      write_program(HANDOVER_ENTRY, HANDOVER_ENTRY, 0);
      quiet_from = core_edge;
      withdraw_transfer(1'b1, CTRL_ADDR, 32'hFFFFFF0B, phase, "withdrawn_start");
      expect_no_run(quiet_from, core_edge + 2 * AXI_RESET_CYCLES, 0, "withdrawn_start", "CTRL write with START withdrawn");
      read_expect(CTRL_ADDR, 32'd0, '1, "withdrawn_start");
    end
    reset_core_parity(0);
    write_random_taps();
    report_check("withdrawn_start", mark, 1'b1);

    // entry, with EXT set on the 512-word top
    mark = error_mark();
    for (int phase = 0; phase < 2; phase++) begin
      write_checked(entry, rng.word());
      if (WIDE) write_checked(EXT_ADDR, 32'h3);
      mirror.expected(entry, old_value, mask, resp);
      withdraw_transfer(1'b1, entry, ~old_value, phase, "withdrawn_entry");
      wait_cycles(2 * AXI_RESET_CYCLES);
      read_compare(entry, "withdrawn_entry");
      if (WIDE) begin
        read_compare(ninth_address(WITHDRAWN_ENTRY), "withdrawn_entry");
        read_compare(EXT_ADDR, "withdrawn_entry");
      end
    end
    report_check("withdrawn_entry", mark, 1'b1);

    // A read leaves nothing to read back, so the transfers after it are
    // checked instead, the first presented as the reset is released.
    mark = error_mark();
    for (int phase = 0; phase < 2; phase++) begin
      write_checked(lane, rng.word(), 4'hF, "withdrawn_read");
      withdraw_transfer(1'b0, clip_address(2 * phase + 1), 32'd0, phase, "withdrawn_read");
      read_compare(lane, "withdrawn_read");
      read_compare(clip_address(2 * phase + 1), "withdrawn_read");
      write_checked(lane, rng.word(), 4'hF, "withdrawn_read");
      read_compare(lane, "withdrawn_read");
      read_compare(PROGRAM_ADDR, "withdrawn_read");
    end
    report_check("withdrawn_read", mark, 1'b1);
  endtask

  // One clear of IGNORED, taken by the core domain at edge W, against a
  // count of 1 and a trigger edge of the selected kind at W + delta during
  // a run. The handshake comes one axi_aclk cycle after the VALIDs are
  // first sampled, so the edge is placed from that sample, which reaches
  // back to W-3.
  task automatic ignored_clear_edge(input bit falling, input int delta, input logic [31:0] data,
                                    input logic [3:0] strobe, input string check);
    int          first_edge;
    int          step_edge;
    int          take_edge;
    int          count;
    string       what;
    axi_result_t result;
    axi_result_t read;

    // one counted edge, then the trigger back at rest
    write_checked(IGNORED_ADDR, 32'd0);
    drive_trigger(!falling, step_edge);
    wait_cycles(3);
    drive_trigger(falling, step_edge);
    wait_cycles(3);
    read_expect(IGNORED_ADDR, 32'd1, '1, check);

    step_edge = -1;
    axi_drive_point();
    fork
      axi_write(IGNORED_ADDR, data, strobe, result);
      begin
        wait (s_axi_awvalid && s_axi_wvalid);
        @(posedge axi_aclk);
        first_edge = core_edge;
        @(negedge clk_core);
        wait_edge(first_edge + CONTROL_TAKE_EDGES + 1 + delta);
        trigger   = !falling;
        step_edge = core_edge + 1;
      end
    join

    take_edge = result.taken_edge + CONTROL_TAKE_EDGES;
    what      = $sformatf("FALLING %0d, clear of IGNORED (data %h, strobes %h) taken at edge %0d (W), trigger edge at %s",
                          falling, data, strobe, take_edge, from_w(step_edge - take_edge));
    if (!result.done || result.resp != RESP_OKAY) fail(check, $sformatf("%s: answered %0d", what, result.resp));
    if (step_edge - take_edge != delta) fail(check, {what, ", meant ", from_w(delta)});

    count = (step_edge >= take_edge) ? 1 : 0;
    wait_cycles(4);
    axi_read(IGNORED_ADDR, read);
    $display("%s: IGNORED %0d, expected %0d", what, read.data, count);
    if (!read.done || read.resp != RESP_OKAY || read.data != 32'(count)) begin
      fail(check, $sformatf("%s: IGNORED read %h answer %0d, expected %0d", what, read.data, read.resp, count));
    end
    drive_trigger(falling, step_edge);
  endtask

  // Trigger edges from W-3 to W+1 of a clear, during one run for each kind
  // of edge. The clears write 0 with rising edges and random data with
  // falling ones, under several strobes.
  task automatic ignored_clear_edges();
    int          mark;
    int          edge_number;
    axi_result_t result;
    logic [3:0]  strobes [5];

    mark    = error_mark();
    strobes = '{4'hF, 4'h0, 4'h1, 4'h8, 4'h6};
    write_program(HANDOVER_ENTRY, HANDOVER_ENTRY, 0);
    for (int falling = 0; falling < 2; falling++) begin
      write_ctrl(ctrl_word(falling[0], 1'b0));
      drive_trigger(falling[0], edge_number);
      wait_cycles(2);
      write_ctrl(ctrl_word(falling[0], 1'b1));
      write_checked(IGNORED_ADDR, 32'd0);
      drive_trigger(!falling[0], edge_number);
      model_start(edge_number, edge_number, 2, 1'b0, "ignored_clear_edge");
      wait_cycles(3);
      drive_trigger(falling[0], edge_number);
      wait_first_sample();

      for (int delta = -3; delta <= 1; delta++) begin
        ignored_clear_edge(falling[0], delta, falling ? rng.word() : 32'd0, strobes[delta + 3], "ignored_clear_edge");
      end
      read_expect(STATUS_ADDR, 32'd1, 32'h1, "ignored_clear_edge");
      stop_run(ctrl_word(falling[0], 1'b1) | 32'(1 << CTRL_STOP), result);
      wait_model();
      read_expect(STATUS_ADDR, 32'd0, 32'h1, "ignored_clear_edge");
    end
    write_ctrl(32'h0);
    drive_trigger(1'b0, edge_number);
    report_check("ignored_clear_edge", mark, 1'b1);
  endtask

  // failures by check, and transfers taken at, before and after the reset
  int handover_acting_bad;
  int handover_ready_bad;
  int handover_outcome_bad;
  int handover_taken [3];

  function automatic string relative(string base, int edges);
    return (edges < 0) ? $sformatf("%s-%0d", base, -edges) : $sformatf("%s+%0d", base, edges);
  endfunction

  // A write or a read of PROGRAM whose VALIDs are first sampled at axi_aclk
  // edge p, with a core reset falling between core edges p + offset and
  // p + offset + 1 and released hold cycles later. The acting edge A is the
  // one before the first edge after which the DAC outputs are 0.
  task automatic core_reset_ready_case(input bit is_write, input int offset, input int hold);
    int          first_edge;
    int          fall;
    int          rise;
    int          zero_edge;
    int          acting;
    int          edges [$];
    logic [3:0]  ports [$];
    logic [31:0] old_value;
    logic [31:0] value;
    logic [31:0] expected;
    string       what;
    axi_result_t result;
    axi_result_t read;

    old_value = rng.program_word();
    value     = {8'd0, ~old_value[23:0]};
    write_checked(PROGRAM_ADDR, old_value);
    while (dac_valid != 4'b1111) @(negedge clk_core);
    wait_cycles(2);

    // axi_aclk rises after odd core edges
    first_edge = core_edge + 8;
    if (first_edge % 2 == 0) first_edge = first_edge + 1;

    fork
      begin
        wait_edge(first_edge - 2);
        axi_drive_time = $realtime;
        if (is_write) axi_write(PROGRAM_ADDR, value, 4'hF, result);
        else axi_read(PROGRAM_ADDR, result);
      end
      begin
        wait_edge(first_edge + offset);
        reset_jitter();
        reset_core_assert();
        fall = core_reset_fall;
        wait_cycles(hold);
        reset_jitter();
        reset_core_release();
        rise = core_reset_rise;
        mirror.core_reset();
        model_reset();
      end

      // {AWVALID and WVALID, AWREADY or WREADY, ARVALID, ARREADY}
      while (core_edge < first_edge + offset + hold + 16) begin
        @(posedge axi_aclk);
        edges.push_back(core_edge);
        ports.push_back({s_axi_awvalid & s_axi_wvalid, s_axi_awready | s_axi_wready, s_axi_arvalid, s_axi_arready});
      end
    join
    what = $sformatf("of PROGRAM first sampled at edge %0d (p), core reset from edge %0d (%s) to %0d, hold %0d",
                     first_edge, fall, relative("p", fall - first_edge), rise, hold);
    what = is_write ? {"write ", what} : {"read ", what};

    // acting edge
    wait_observed(fall + 12);
    zero_edge = -1;
    for (int e = fall; e <= fall + 12 && zero_edge < 0; e++) if (observed_valid(e) == 4'b0000) zero_edge = e;
    acting = zero_edge - 1;
    if (zero_edge <= fall || observed_valid(fall) != 4'b1111) begin
      handover_acting_bad = handover_acting_bad + 1;
      fail("core_reset_acting_edge", $sformatf("%s: DAC valid %b at the fall and 0 first after edge %0d", what,
                                               observed_valid(fall), zero_edge));
      acting = fall + CORE_RESET_ACTS;
    end else if (acting != fall + CORE_RESET_ACTS) begin
      handover_acting_bad = handover_acting_bad + 1;
      fail("core_reset_acting_edge", $sformatf("%s: DAC outputs 0 first after edge %0d, so the reset acted at edge %0d, F+%0d",
                                               what, zero_edge, acting, acting - fall));
    end else if (observed_at(zero_edge)[15:0] != '0 || observed_at(zero_edge)[33:18] != '0
                 || observed_at(zero_edge)[51:36] != '0 || observed_at(zero_edge)[69:54] != '0) begin
      handover_acting_bad = handover_acting_bad + 1;
      fail("core_reset_acting_edge", $sformatf("%s: DAC data not 0 after edge %0d", what, zero_edge));
    end

    // readies from after A until the core domain has left reset
    foreach (edges[i]) begin
      if (edges[i] > acting && edges[i] <= rise + CORE_RESET_LEAVES && (ports[i][2] || ports[i][0])) begin
        handover_ready_bad = handover_ready_bad + 1;
        fail("core_reset_ready", $sformatf("%s: %s at edge %0d (%s), the reset acting from edge %0d", what,
                                           ((ports[i][3] && ports[i][2]) || (ports[i][1] && ports[i][0])) ? "handshake" : "ready",
                                           edges[i], relative("A", edges[i] - acting), acting));
      end
    end

    // outcome and PROGRAM after the reset
    expected = 32'd0;
    if (!result.done) begin
      handover_outcome_bad = handover_outcome_bad + 1;
      fail("core_reset_outcome", $sformatf("%s: no response", what));
    end else if (result.taken_edge <= acting) begin
      if (result.taken_edge == acting) handover_taken[0] = handover_taken[0] + 1;
      else handover_taken[1] = handover_taken[1] + 1;
      if (result.resp == RESP_OKAY && result.valid_edge <= acting + 1) begin
        if (!is_write && result.data != old_value) begin
          handover_outcome_bad = handover_outcome_bad + 1;
          fail("core_reset_outcome", $sformatf("%s: answered before the reset with %h, expected %h", what, result.data, old_value));
        end
      end else if (result.resp != RESP_SLVERR || result.valid_edge > acting + 4 || (!is_write && result.data != 32'd0)) begin
        handover_outcome_bad = handover_outcome_bad + 1;
        fail("core_reset_outcome", $sformatf("%s: taken at edge %0d, answered %0d with %h at edge %0d, reset acting at %0d",
                                             what, result.taken_edge, result.resp, result.data, result.valid_edge, acting));
      end
    end else begin
      handover_taken[2] = handover_taken[2] + 1;
      if (is_write) expected = value;
      if (result.resp != RESP_OKAY || (!is_write && result.data != 32'd0)) begin
        handover_outcome_bad = handover_outcome_bad + 1;
        fail("core_reset_outcome", $sformatf("%s: taken after the reset at edge %0d, answered %0d with %h", what,
                                             result.taken_edge, result.resp, result.data));
      end
    end
    axi_read(PROGRAM_ADDR, read);
    if (!read.done || read.resp != RESP_OKAY || read.data != expected) begin
      handover_outcome_bad = handover_outcome_bad + 1;
      fail("core_reset_outcome", $sformatf("%s: PROGRAM reads %h answer %0d after the reset, expected %h", what,
                                           read.data, read.resp, expected));
    end
    mirror.write(PROGRAM_ADDR, read.data, 4'hF);
    $display("%s: acting edge %0d (%s), taken at edge %0d (%s), answered %0d at edge %0d", what, acting,
             relative("F", acting - fall), result.taken_edge, relative("A", result.taken_edge - acting), result.resp,
             result.valid_edge);
  endtask

  // The core reset falls at every core phase from p-6 to p+2, released at
  // both parities, for a write and a read. A handshake at A itself needs
  // the slave to sample the reset's first stage before it changes, which
  // the zero offset of axi_aclk alone gives in this model.
  task automatic core_reset_readies();
    int mark;
    int monitor_mark;
    bit edge_covered;

    monitor_mark         = monitor_errors;
    handover_acting_bad  = 0;
    handover_ready_bad   = 0;
    handover_outcome_bad = 0;
    handover_taken       = '{0, 0, 0};
    for (int kind = 0; kind < 2; kind++) begin
      for (int hold = CORE_RESET_CYCLES; hold <= CORE_RESET_CYCLES + 1; hold++) begin
        for (int offset = -6; offset <= 2; offset++) core_reset_ready_case(kind == 0, offset, hold);
      end
    end
    $display("CORE RESET %0d transfers taken at the acting edge, %0d before it, %0d after the reset",
             handover_taken[0], handover_taken[1], handover_taken[2]);

    mark = error_mark() - handover_acting_bad;
    report_check("core_reset_acting_edge", mark, 1'b1);
    mark = error_mark() - handover_ready_bad - (monitor_errors - monitor_mark);
    report_check("core_reset_ready", mark, 1'b1);
    edge_covered = handover_taken[0] > 0 || axi_offset_ns > 0.0;
    mark = error_mark() - handover_outcome_bad;
    report_check("core_reset_outcome", mark, edge_covered && handover_taken[1] > 0 && handover_taken[2] > 0,
                 "not every outcome was met");
  endtask

  task automatic run_handover();
    int mark;

    mark            = error_mark();
    watchdog_cycles = core_edge + 60000;
    for (int w = 0; w < 40; w++) write_wave_word(w, rng.wave(1'b0));
    write_random_sets(1, 1, 1'b0);
    write_random_taps();
    write_entry(HANDOVER_ENTRY, 0, 40, 7, 1);

    withdrawn_transfers();
    ignored_clear_edges();
    core_reset_readies();
    report_check("handover", mark, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Ninth bits of START and LENGTH (512-word top)
  // --------------------------------------------------------------------------

  // Targets of the moving entry, each on the other side of word 256 from the
  // one before, told apart by their first word: 224 + j for even j, 480 + j
  // for odd j. Target 7 has 257 words. The marker word is played by an
  // entry of its own between the plays of the moving one.
  localparam int MOVE_TARGETS = 32;
  localparam int MOVE_MARKER  = 336;
  localparam int MOVE_SET     = 40;

  function automatic int move_start(int target);
    return (target % 2 == 0) ? 224 + target : 480 + target;
  endfunction

  function automatic int move_length(int target);
    return (target == 7) ? 257 : 4 + target % 5;
  endfunction

  int move_edge [MOVE_TARGETS];
  bit move_writing = 1'b0;

  // The moves are written by a process of their own while the run is parsed.
  initial begin
    forever begin
      wait (move_writing);
      for (int j = 1; j < MOVE_TARGETS; j++) begin
        wait_cycles(rng.below(24));
        write_checked(EXT_ADDR, 32'(ninth_value(move_start(j), move_length(j))), 4'hF, "ninth_move");
        move_edge[j] = core_edge;
        write_checked(segment_address(1), entry_value(move_start(j), move_length(j), 0, MOVE_SET), 4'hF, "ninth_move");
      end
      move_writing = 1'b0;
    end
  end

  // word number of the slot at edge, from partition 0, with every sample of
  // the slot equal in all partitions
  task automatic move_word(input int edge_number, output int word, output bit alike);
    logic [67:0] line;
    logic [67:0] first_line;
    bit          all_valid;

    wait_observed(edge_number + 7);
    alike = 1'b1;
    for (int i = 0; i < 8; i++) begin
      line = observed_line(edge_number + i, all_valid);
      if (i == 0) first_line = line;
      if (!all_valid || line[16] != 1'(i % 2)) alike = 1'b0;
      for (int p = 0; p < 4; p++) if (line[17 * p +: 16] != first_line[15:0]) alike = 1'b0;
    end
    word = int'($signed(first_line[15:0])) / 16 + 256;
  endtask

  // Every play of the moving entry is one target whole, the targets come in
  // the order written, none before its write, and the last play is the last.
  task automatic move_parse(int first, int plays, string check);
    int slot;
    int word;
    int target;
    int last_target;
    int written;
    bit alike;
    int bad;
    int moves;

    slot        = 0;
    last_target = 0;
    bad         = 0;
    moves       = 0;
    for (int play = 0; play < plays && bad < 4; play++) begin
      move_word(first + 8 * slot, word, alike);
      if (word != MOVE_MARKER || !alike) begin
        fail(check, $sformatf("slot %0d plays word %0d where the marker was due", slot, word));
        bad = bad + 1;
      end
      slot = slot + 1;

      move_word(first + 8 * slot, word, alike);
      target = (word >= 480) ? word - 480 : word - 224;
      written = 0;
      for (int j = 1; j < MOVE_TARGETS; j++) if (move_edge[j] >= 0 && move_edge[j] < first + 8 * slot - 9) written = j;
      if (!alike || target < 0 || target >= MOVE_TARGETS || move_start(target) != word) begin
        fail(check, $sformatf("play %0d starts at word %0d, the start of no target written", play, word));
        bad = bad + 1;
        target = last_target;
      end else if (target < last_target || target > written) begin
        fail(check, $sformatf("play %0d is target %0d after target %0d, with %0d written", play, target, last_target, written));
        bad = bad + 1;
      end
      for (int i = 0; i < move_length(target); i++) begin
        move_word(first + 8 * (slot + i), word, alike);
        if (!alike || word != (move_start(target) + i) % WAVE_WORDS) begin
          fail(check, $sformatf("play %0d of target %0d: word %0d of it is %0d", play, target, i, word));
          bad = bad + 1;
          break;
        end
      end
      slot        = slot + move_length(target);
      if (target != last_target) moves = moves + 1;
      last_target = target;
    end
    if (last_target != MOVE_TARGETS - 1) fail(check, $sformatf("the run ended on target %0d", last_target));
    $display("NINTH move: %0d plays over %0d word slots, %0d changes of target seen", plays, slot, moves);
  endtask

  task automatic ninth_move();
    int           mark;
    int           trigger_edge;
    int           first;
    logic [383:0] value;
    logic [191:0] set;

    mark = error_mark();
    set  = '0;
    set[9:0]   = 10'd256;
    set[89:80] = 10'd256;
    for (int p = 0; p < 4; p++) begin
      write_set(p, MOVE_SET, set);
      for (int g = 0; g < 2; g++) begin
        for (int t = 0; t < FIR_TAPS; t++) write_tap(p, g, t, (t == 0) ? TAP0_RESET : 16'h0000);
      end
    end

    // channel 0 of word w holds w - 256 at every sample time, and only
    // lane 0 and the lanes of channel 0 are written
    for (int w = 0; w < WAVE_WORDS; w++) begin
      if (w < 264 || w >= 480 || w == MOVE_MARKER) begin
        value = '0;
        for (int k = 0; k < 4; k++) value[96 * k +: 12] = 12'(w - 256);
        for (int l = 0; l < 12; l += 3) write_checked(wave_address(w, l), value[32 * l +: 32]);
      end
    end
    write_checked(EXT_ADDR, 32'(ninth_value(MOVE_MARKER, 1)));
    write_entry(0, MOVE_MARKER, 1, 0, MOVE_SET);
    write_checked(EXT_ADDR, 32'(ninth_value(move_start(0), move_length(0))));
    write_entry(1, move_start(0), move_length(0), 0, MOVE_SET);
    for (int j = 0; j < MOVE_TARGETS; j++) move_edge[j] = -1;
    write_program(0, 1, 127);
    write_ctrl(32'h1);

    pulse_trigger(trigger_edge);
    move_writing = 1'b1;
    wait_observed(trigger_edge + 21);
    first = trigger_edge + 20 + int'(observed_at(trigger_edge + 20)[16]);
    move_parse(first, 128, "ninth_move");
    wait (!move_writing);
    read_compare(segment_address(1), "ninth_move");
    read_compare(ninth_address(1), "ninth_move");
    read_expect(STATUS_ADDR, 32'd0, 32'h1, "ninth_move");
    report_check("ninth_move", mark, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Table reads while a fetched entry waits for its issue (512-word top)
  // --------------------------------------------------------------------------

  // Entries 64 to 71 alternate START[8], so the entry due next always
  // differs in START[8] from the one playing. Entries 72 and 73 never play.
  localparam int READS_FIRST   = 64;
  localparam int READS_ENTRIES = 8;
  localparam int READS_SPARE   = 72;
  localparam int READS_SET     = 41;
  localparam int READS_LOOPS   = 11;
  localparam int READS_REACH   = 16;

  function automatic int reads_start(int index);
    case (index)
      0:       return 8;
      1:       return 264;
      2:       return 12;
      3:       return 270;
      4:       return 2;
      5:       return 300;
      6:       return 20;
      7:       return 509;
      8:       return 40;
      default: return 296;
    endcase
  endfunction

  function automatic int reads_length(int index);
    case (index)
      0:       return 3;
      1:       return 2;
      3:       return 4;
      4:       return 2;
      6:       return 5;
      7:       return 6;
      default: return 1;
    endcase
  endfunction

  function automatic int reads_repeat(int index);
    case (index)
      2:       return 1;
      5:       return 2;
      default: return 0;
    endcase
  endfunction

  // entry and first word slot of every segment, and the run's first read
  int reads_entry [$];
  int reads_slot [$];
  int reads_edge0;

  // The entry due after the one playing at an edge, fetched at least one
  // segment before it plays, and the edge at which its first word is read
  function automatic int reads_due(int edge_number, output int due_edge);
    int slot;
    int segment;

    slot     = floor_div(edge_number - reads_edge0, 8);
    segment  = 0;
    due_edge = -1;
    while (segment + 1 < reads_entry.size() && reads_slot[segment + 1] <= slot) segment = segment + 1;
    for (int next = segment + 1; next < reads_entry.size(); next++) begin
      if (reads_entry[next] != reads_entry[segment]) begin
        due_edge = reads_edge0 + 8 * reads_slot[next];
        return reads_entry[next];
      end
    end
    return -1;
  endfunction

  // an entry of the other START[8]: one of the program's or the spare
  function automatic int reads_pick(bit due_ninth);
    int index;

    index = rng.below(READS_ENTRIES / 2 + 1);
    if (index == READS_ENTRIES / 2) return READS_SPARE + 1 - int'(due_ninth);
    return READS_FIRST + 2 * index + 1 - int'(due_ninth);
  endfunction

  // One run of the program with the table read back to back, each read of
  // an entry or of its ninth bits. offset_reads counts the reads taken
  // 1 to READS_REACH edges before the first word of the entry due.
  task automatic reads_run(input string tag, inout int reads, inout int offset_reads [READS_REACH + 1]);
    int          trigger_edge;
    int          run_end;
    int          due;
    int          due_edge;
    int          entry;
    int          offset;
    logic [16:0] address;

    write_program(READS_FIRST, READS_FIRST + READS_ENTRIES - 1, READS_LOOPS);
    write_ctrl(32'h1);
    start_checked_run(2, tag, trigger_edge);
    latency_start(trigger_edge);
    wait_first_sample();
    reads_edge0 = model_first_sample - 9;
    run_end     = reads_edge0 + 8 * reads_slot[reads_slot.size() - 1];

    while (core_edge < run_end - 40) begin
      due   = reads_due(core_edge + 4, due_edge);
      entry = reads_pick((due >= 0) ? mirror.ninth_value[due][0] : 1'(rng.below(2)));
      if (rng.below(2) == 1) address = ninth_address(entry);
      else address = segment_address(entry);
      read_compare(address, tag);
      reads = reads + 1;

      due    = reads_due(access_result.taken_edge, due_edge);
      offset = due_edge - access_result.taken_edge;
      if (due >= 0 && mirror.ninth_value[due][0] != mirror.ninth_value[entry][0] && offset >= 1 && offset <= READS_REACH) begin
        offset_reads[offset] = offset_reads[offset] + 1;
      end
      repeat (rng.below(4)) axi_next_cycle();
    end
    wait_model();
    latency_finish();
    read_expect(STATUS_ADDR, 32'd0, 32'h1, tag);
  endtask

  // The played samples and the words read must follow the entries as
  // written, whatever entry a read leaves at the table's output. The run is
  // made in both vector phases, because every read handshake falls on an
  // odd edge and every first word on an edge of the vector phase's parity,
  // so one phase reaches only half of the offsets.
  task automatic ninth_table_reads();
    int          mark;
    int          entry;
    int          start;
    int          length;
    int          set;
    int          slot;
    int          reads;
    int          near;
    int          offset_reads [READS_REACH + 1];
    string       line;
    vgm_model    walker;

    mark            = error_mark();
    watchdog_cycles = core_edge + 40000;

    // words, two sets and the entries with their ninth bits
    write_random_sets(READS_SET, READS_SET + 1, 1'b0);
    for (int i = 0; i < READS_ENTRIES; i++) begin
      for (int w = 0; w < reads_length(i); w++) write_wave_word((reads_start(i) + w) % WAVE_WORDS, rng.wave(1'b0));
    end
    for (int i = 0; i < READS_ENTRIES + 2; i++) begin
      entry = (i < READS_ENTRIES) ? READS_FIRST + i : READS_SPARE + i - READS_ENTRIES;
      write_checked(EXT_ADDR, 32'(ninth_value(reads_start(i), reads_length(i))), 4'hF, "ninth_table_reads");
      write_checked(segment_address(entry), entry_value(reads_start(i), reads_length(i), reads_repeat(i), READS_SET + i % 2),
                    4'hF, "ninth_table_reads");
    end

    // segments of the run
    write_program(READS_FIRST, READS_FIRST + READS_ENTRIES - 1, READS_LOOPS);
    walker = new(mirror);
    walker.start(mirror.program_reg);
    reads_entry.delete();
    reads_slot.delete();
    slot = 0;
    while (walker.next(entry, start, length, set)) begin
      reads_entry.push_back(entry);
      reads_slot.push_back(slot);
      slot = slot + length;
    end
    reads_slot.push_back(slot);

    reads = 0;
    for (int i = 0; i <= READS_REACH; i++) offset_reads[i] = 0;
    for (int parity = 0; parity < 2; parity++) begin
      reset_core_parity(parity);
      reads_run($sformatf("ninth_table_reads_%0d", parity), reads, offset_reads);
    end

    line = "";
    near = 0;
    for (int i = 1; i <= READS_REACH; i++) begin
      line = {line, $sformatf(" %0d", offset_reads[i])};
      if (offset_reads[i] > 0) near = near + 1;
    end
    $display("NINTH table reads: %0d in two runs of %0d word slots", reads, slot);
    $display("NINTH reads of the other START[8], 1 to %0d edges before the entry due:%s", READS_REACH, line);
    report_check("ninth_table_reads", mark, near == READS_REACH,
                 $sformatf("reads of the other START[8] at %0d of the %0d edges before the entry due", near, READS_REACH));
  endtask

  task automatic run_ninth();
    int mark;

    mark = error_mark();
    run_case_check("ninth", "");
    watchdog_cycles = core_edge + 60000;
    ninth_move();
    ninth_table_reads();
    report_check("ninth", mark, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Random case, register and decode checks
  // --------------------------------------------------------------------------

  task automatic run_random();
    bit          loaded;
    int          mark;
    int          part_mark;
    axi_result_t write_result;
    axi_result_t read_result;
    logic [31:0] value;
    logic [3:0]  strobe;
    logic [16:0] address;
    int          part;
    logic [16:0] unmapped [$];

    watchdog_cycles = 20000;
    mark            = error_mark();

    // reset values, before anything is written
    part_mark = error_mark();
    check_reset_values("register_reset_values", 1'b1);
    report_check("register_reset_values", part_mark, 1'b1);

    // the generated case, with random handshakes
    axi_random    = 1'b1;
    mirror.ignored_count = -1;
    replay("random", loaded);
    report_check("case_random", mark, loaded, "case not loaded");
    watchdog_cycles = core_edge + 40000;
    axi_random      = 1'b0;
    reset_both_plain();
    axi_random = 1'b1;

    // ID and read-only registers
    part_mark = error_mark();
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFFFFFF, "register_id");
    write_checked(ID_ADDR, ~ID_VALUE);
    write_checked(STATUS_ADDR, 32'hFFFFFFF8);
    write_checked(sets_address(1), 32'hFFFFFFFF);
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFFFFFF, "register_id");
    read_expect(STATUS_ADDR, 32'd0, 32'hFFFFFFFF, "register_read_only");
    read_expect(sets_address(1), 32'd0, 32'hFFFFFFFF, "register_read_only");
    report_check("register_id", part_mark, 1'b1);

    // SIZE names the top and drops writes
    part_mark = error_mark();
    read_expect(SIZE_ADDR, 32'(WAVE_WORDS), 32'hFFFFFFFF, "register_size");
    write_checked(SIZE_ADDR, 32'(WAVE_WORDS) ^ 32'hFFFFFFFF, 4'hF, "register_size");
    write_checked(SIZE_ADDR + 17'd2, 32'h00000300, 4'h2, "register_size");
    read_expect(SIZE_ADDR + 17'd1, 32'(WAVE_WORDS), 32'hFFFFFFFF, "register_size");
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFFFFFF, "register_size");
    report_check("register_size", part_mark, 1'b1);

    // EXT and the ninth bits under random strobes
    if (WIDE) begin
      part_mark = error_mark();
      for (int i = 0; i < 48; i++) begin
        address = segment_address(rng.below(4));
        case (rng.below(4))
          0: write_checked(EXT_ADDR, rng.word(), rng.strobe(), "ninth_strobes");
          1: write_checked(ninth_address(rng.below(4)), rng.word(), rng.strobe(), "ninth_strobes");
          default: begin
            write_checked(EXT_ADDR, rng.word(), 4'h1, "ninth_strobes");
            write_checked(address, rng.word(), 4'(rng.below(16)), "ninth_strobes");
          end
        endcase
        read_compare(EXT_ADDR, "ninth_strobes");
        read_compare(address, "ninth_strobes");
        read_compare(ninth_address(rng.below(4)), "ninth_strobes");
      end
      for (int e = 0; e < 4; e++) read_compare(ninth_address(e), "ninth_strobes");
      report_check("ninth_strobes", part_mark, 1'b1);
    end

    // byte strobes
    part_mark = error_mark();
    for (int i = 0; i < 8; i++) begin
      strobe = 4'(rng.word());
      write_checked(PROGRAM_ADDR, rng.word(), strobe);
      read_compare(PROGRAM_ADDR, "byte_strobes");
      write_checked(CTRL_ADDR, rng.word() & 32'hFFFFFFF9, strobe);
      read_compare(CTRL_ADDR, "byte_strobes");
      address = rng.tap_word();
      write_checked(address, rng.word(), strobe);
      read_compare(address, "byte_strobes");
    end
    for (int i = 0; i < 24; i++) begin
      strobe = 4'(rng.word());
      address = rng.wave_lane(0, WAVE_WORDS);
      write_checked(address, rng.word(), 4'hF);
      write_checked(address, rng.word(), strobe);
      read_compare(address, "byte_strobes");
      address = segment_address(rng.below(256));
      write_checked(address, rng.word(), 4'hF);
      write_checked(address, rng.word(), strobe);
      read_compare(address, "byte_strobes");
      address = rng.coef_word(0, 256);
      write_checked(address, rng.word(), 4'hF);
      write_checked(address, rng.word(), strobe);
      read_compare(address, "byte_strobes");
    end
    report_check("byte_strobes", part_mark, 1'b1);

    // address bits 1 and 0
    part_mark = error_mark();
    write_checked(PROGRAM_ADDR + 17'd1, rng.word());
    read_compare(PROGRAM_ADDR + 17'd3, "address_low_bits");
    write_checked(wave_address(7, 4) + 17'd2, rng.word());
    read_compare(wave_address(7, 4) + 17'd1, "address_low_bits");
    write_checked(tap_address(3, 1, FIR_TAPS - 1) + 17'd3, rng.word());
    read_compare(tap_address(3, 1, FIR_TAPS - 1) + 17'd2, "address_low_bits");
    report_check("address_low_bits", part_mark, 1'b1);

    // SLVERR outside the map, reads of 0, writes dropped
    part_mark = error_mark();
    write_wave_word(5, rng.wave(1'b0));
    write_wave_word(6, rng.wave(1'b0));
    for (int e = 0; e < 4; e++) write_checked(segment_address(e), rng.word());
    for (int l = 12; l < 16; l++) unmapped.push_back(wave_address(5, l));
    unmapped.push_back(wave_address(255, 15));
    if (WIDE) begin
      for (int l = 12; l < 16; l++) unmapped.push_back(wave_address(300, l));
      unmapped.push_back(wave_address(511, 15));
      unmapped.push_back(17'h04404);
      unmapped.push_back(17'h047FC);
      unmapped.push_back(17'h04C00);
      unmapped.push_back(17'h07FFC);
      unmapped.push_back(17'h0C000);
    end else begin
      // The words that only the 512-word top maps, some at the place of
      // the words written above in their own regions, so an alias shows.
      unmapped.push_back(EXT_ADDR);
      unmapped.push_back(ninth_address(2));
      unmapped.push_back(ninth_address(255));
      unmapped.push_back(wave_address(256 + 5, 3));
      unmapped.push_back(wave_address(256 + 6, 11));
      unmapped.push_back(wave_address(511, 11));
    end
    unmapped.push_back(17'h04FFC);
    unmapped.push_back(17'h05018);
    unmapped.push_back(17'h05FFC);
    unmapped.push_back(17'h06000);
    unmapped.push_back(17'h0FFFC);
    unmapped.push_back(17'h18000);
    unmapped.push_back(17'h1FFFC);
    for (int p = 0; p < 4; p++) begin
      for (int offset = 'h1800 + 4 * FIR_TAPS; offset < 'h1820; offset += 4) unmapped.push_back(PART_BASE + 17'(PART_STRIDE * p + offset));
      for (int offset = 'h1820 + 4 * FIR_TAPS; offset < 'h1840; offset += 4) unmapped.push_back(PART_BASE + 17'(PART_STRIDE * p + offset));
      unmapped.push_back(PART_BASE + 17'(PART_STRIDE * p + 'h1840));
      unmapped.push_back(PART_BASE + 17'(PART_STRIDE * p + 'h1BFC));
      unmapped.push_back(PART_BASE + 17'(PART_STRIDE * p + 'h1C08));
      unmapped.push_back(PART_BASE + 17'(PART_STRIDE * p + 'h1C0C));
      unmapped.push_back(PART_BASE + 17'(PART_STRIDE * p + 'h1E00));
      unmapped.push_back(PART_BASE + 17'(PART_STRIDE * p + 'h1FFC));
    end
    foreach (unmapped[i]) begin
      axi_read(unmapped[i], read_result);
      if (!read_result.done || read_result.resp != RESP_SLVERR || read_result.data != 32'd0) begin
        fail("unmapped_read", $sformatf("read of %h gave %h answer %0d", unmapped[i], read_result.data, read_result.resp));
      end
      axi_write(unmapped[i], 32'hA5A5A5A1, 4'hF, write_result);
      if (!write_result.done || write_result.resp != RESP_SLVERR) begin
        fail("unmapped_write", $sformatf("write to %h answered %0d", unmapped[i], write_result.resp));
      end
    end
    for (int w = 5; w <= 6; w++) begin
      for (int l = 0; l < 12; l++) read_compare(wave_address(w, l), "unmapped_dropped");
    end
    for (int e = 0; e < 4; e++) read_compare(segment_address(e), "unmapped_dropped");
    if (WIDE) begin
      read_compare(EXT_ADDR, "unmapped_dropped");
      for (int e = 0; e < 4; e++) read_compare(ninth_address(e), "unmapped_dropped");
    end
    read_compare(CTRL_ADDR, "unmapped_dropped");
    read_compare(PROGRAM_ADDR, "unmapped_dropped");
    read_compare(IGNORED_ADDR, "unmapped_dropped");
    read_expect(STATUS_ADDR, 32'd0, 32'hFFFFFFFF, "unmapped_dropped");
    for (int p = 0; p < 4; p++) begin
      read_expect(sets_address(p), 32'd0, 32'hFFFFFFFF, "unmapped_dropped");
      read_expect(clip_address(p), 32'd0, 32'hFFFFFFFF, "unmapped_dropped");
      for (int g = 0; g < 2; g++) begin
        for (int t = 0; t < FIR_TAPS; t++) read_compare(tap_address(p, g, t), "unmapped_dropped");
      end
    end
    report_check("unmapped_slverr", part_mark, 1'b1);

    // write and read presented together, write first
    axi_random = 1'b0;
    part_mark  = error_mark();
    for (int i = 0; i < 6; i++) begin
      value = rng.word() & 32'h00FFFFFF;
      axi_drive_point();
      fork
        axi_write(PROGRAM_ADDR, value, 4'hF, write_result);
        axi_read(PROGRAM_ADDR, read_result);
      join
      if (write_result.done && write_result.resp == RESP_OKAY) mirror.write(PROGRAM_ADDR, value, 4'hF);
      if (!read_result.done || read_result.data != value || read_result.taken_edge <= write_result.response_edge) begin
        fail("write_first", $sformatf("read gave %h taken at %0d, write %h answered at %0d",
                                      read_result.data, read_result.taken_edge, value, write_result.response_edge));
      end
    end
    report_check("write_before_read", part_mark, 1'b1);
  endtask

  // --------------------------------------------------------------------------
  // Saturation flags
  // --------------------------------------------------------------------------

  // Gate g of partition p weights channel 2p + g by 1.0 in every set below,
  // so its gate value x is 16 v + offset for a sample v on that channel.
  localparam int          CLIP_SET_HIGH   = 21;
  localparam int          CLIP_SET_LOW    = 22;
  localparam int          CLIP_SET_LIMIT  = 23;
  localparam int          CLIP_SET_ZERO   = 24;
  localparam int          CLIP_ENTRY      = 40;
  localparam int          CLIP_BITS_WORD  = 200;
  localparam int          CLIP_CLEAR_WORD = 204;
  localparam int          CLIP_READ_WORD  = 205;
  localparam logic [15:0] TAP_ONE         = 16'h4000;
  localparam logic [15:0] TAP_TWO         = 16'h7FFF;

  // sweep offsets -CLIP_REACH to +CLIP_REACH, and those that must be seen
  localparam int          CLIP_REACH      = 8;
  localparam int          CLIP_SPAN       = 2 * CLIP_REACH + 1;
  localparam int          CLIP_NEAR       = 2;

  typedef struct packed {
    int         part;
    int         edge_number;
    logic [3:0] bits;
  } clip_mark_t;

  // flags after clip_base_edge, then the sets and clears since that edge
  logic [3:0] clip_base [4];
  int         clip_base_edge;
  clip_mark_t clip_events [$];
  clip_mark_t clip_clears [$];

  // sweep outcomes by kind (clear, read), partition, bit and offset: 0, 1,
  // or 2 where not seen
  int         clip_outcome [2][4][4][CLIP_SPAN];
  int         clip_write_lead;
  int         clip_read_lead;

  function automatic void clip_forget();
    clip_events.delete();
    clip_clears.delete();
    for (int p = 0; p < 4; p++) clip_base[p] = 4'd0;
    clip_base_edge = core_edge;
  endfunction

  // Flags as they stand after the given edge. A flag set on the edge of a
  // clear stays set.
  function automatic logic [3:0] clip_value(int part, int edge_number);
    logic [3:0] value;
    int         cleared;
    int         from;

    for (int b = 0; b < 4; b++) begin
      cleared = -1;
      foreach (clip_clears[i]) begin
        if (clip_clears[i].part == part && clip_clears[i].bits[b] && clip_clears[i].edge_number <= edge_number
            && clip_clears[i].edge_number > cleared) cleared = clip_clears[i].edge_number;
      end
      value[b] = (cleared < 0) ? clip_base[part][b] : 1'b0;
      from     = (cleared < 0) ? clip_base_edge : cleared;
      foreach (clip_events[i]) begin
        if (clip_events[i].part == part && clip_events[i].bits[b] && clip_events[i].edge_number >= from
            && clip_events[i].edge_number <= edge_number) value[b] = 1'b1;
      end
    end
    return value;
  endfunction

  // Fold the marks into the base once every read that depends on them has
  // been judged and no run is in flight.
  function automatic void clip_settle();
    for (int p = 0; p < 4; p++) clip_base[p] = clip_value(p, core_edge);
    clip_events.delete();
    clip_clears.delete();
    clip_base_edge = core_edge;
  endfunction

  function automatic string clip_marks(int part);
    string text;

    text = $sformatf("flags %h after edge %0d", clip_base[part], clip_base_edge);
    foreach (clip_events[i]) begin
      if (clip_events[i].part == part) text = {text, $sformatf(", set %h at %0d", clip_events[i].bits, clip_events[i].edge_number)};
    end
    foreach (clip_clears[i]) begin
      if (clip_clears[i].part == part) text = {text, $sformatf(", clear %h at %0d", clip_clears[i].bits, clip_clears[i].edge_number)};
    end
    return text;
  endfunction

  function automatic bit idle_clips(logic [95:0] vector, logic [191:0] active [4]);
    longint x;

    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 2; g++) begin
        x = gate_sum(vector, active[p], g);
        if (clipped(x) || clipped(fir_sum({FIR_TAPS{sat16(x)}}, mirror.taps(p, g)))) return 1'b1;
      end
    end
    return 1'b0;
  endfunction

  // Flags set by a run of four words, placed from its first sample. SUM
  // sets three edges before the sample on the port and FIR on its edge.
  function automatic void clip_note_run(int first, int start_word, int set_index, logic [95:0] idle_vector,
                                        logic [191:0] idle_active [4]);
    history_t     history [4][2];
    logic [191:0] set [4];
    logic [383:0] word;
    logic [95:0]  vector;
    longint       x;
    longint       y;
    bit           known;
    int           sample_edge;

    for (int p = 0; p < 4; p++) begin
      set[p] = mirror.set(p, set_index, known);
      for (int g = 0; g < 2; g++) history[p][g] = {FIR_TAPS{gate_value(idle_vector, idle_active[p], g)}};
    end
    if (idle_clips(idle_vector, idle_active)) fail("clip_setup", "the idle vector before the run saturates");

    vector = idle_vector;
    for (int n = 0; n < 4; n++) begin
      word = mirror.word((start_word + n) % WAVE_WORDS, known);
      for (int k = 0; k < 4; k++) begin
        vector = word_vector(word, k);
        for (int p = 0; p < 4; p++) begin
          for (int g = 0; g < 2; g++) begin
            x             = gate_sum(vector, set[p], g);
            history[p][g] = {history[p][g][FIR_TAPS-2:0], sat16(x)};
            y             = fir_sum(history[p][g], mirror.taps(p, g));
            sample_edge   = first + 8 * n + 2 * k + g;
            if (clipped(x)) clip_events.push_back('{part: p, edge_number: sample_edge - 3, bits: 4'(1 << (CLIP_SUM + g))});
            if (clipped(y)) clip_events.push_back('{part: p, edge_number: sample_edge, bits: 4'(1 << (CLIP_FIR + g))});
          end
        end
      end
    end
    if (idle_clips(vector, set)) fail("clip_setup", "the last vector of the run saturates");
  endfunction

  // a read of CLIP against the flags after edge W+2
  function automatic void clip_judge(int part, axi_result_t result, string check);
    logic [3:0] expected;
    int         read_edge;

    read_edge = result.taken_edge + CONTROL_TAKE_EDGES + 2;
    expected  = clip_value(part, read_edge);
    if (!result.done || result.resp != RESP_OKAY || result.data != {28'd0, expected}) begin
      fail(check, $sformatf("CLIP of partition %0d as of edge %0d gave %h answer %0d, expected %h (%s)",
                            part, read_edge, result.data, result.resp, expected, clip_marks(part)));
    end
  endfunction

  task automatic clip_read(input int part, input string check, output logic [3:0] flags);
    axi_result_t result;

    axi_read(clip_address(part), result);
    clip_judge(part, result, check);
    flags = result.data[3:0];
  endtask

  // a write to CLIP, which clears on edge W+3
  task automatic clip_write(input int part, input logic [31:0] data, input logic [3:0] strobe, input string check,
                            output axi_result_t result);
    axi_write(clip_address(part), data, strobe, result);
    if (!result.done || result.resp != RESP_OKAY) begin
      fail(check, $sformatf("write %h to CLIP of partition %0d answered %0d", data, part, result.resp));
    end else if (strobe[0]) begin
      clip_clears.push_back('{part: part, edge_number: result.taken_edge + CONTROL_TAKE_EDGES + 3, bits: data[3:0]});
    end
  endtask

  function automatic logic [191:0] clip_set_value(int part, int offset);
    logic [191:0] value;

    value = '0;
    for (int g = 0; g < 2; g++) begin
      value[80 * g + 10 * (2 * part + g) +: 10] = 10'd256;
      value[160 + 16 * g +: 16]                 = 16'(offset);
    end
    return value;
  endfunction

  // sets, and quiet words from first_word to last_word
  task automatic clip_setup(int first_word, int last_word);
    for (int p = 0; p < 4; p++) begin
      write_set(p, CLIP_SET_HIGH, clip_set_value(p, 16));
      write_set(p, CLIP_SET_LOW, clip_set_value(p, -1));
      write_set(p, CLIP_SET_LIMIT, clip_set_value(p, 15));
      write_set(p, CLIP_SET_ZERO, clip_set_value(p, 0));
    end
    for (int w = first_word; w <= last_word; w++) write_wave_word(w, '0);
  endtask

  // Tap 0 is just under 2.0 on a gate that is to saturate in its FIR and
  // 1.0 elsewhere, and the other taps are 0, so y(n) is h0 x(n) alone.
  task automatic clip_taps(input logic [3:0][1:0] fir_gates);
    logic [15:0] value;

    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 2; g++) begin
        for (int t = 0; t < FIR_TAPS; t++) begin
          value = (t > 0) ? 16'h0000 : (fir_gates[p][g] ? TAP_TWO : TAP_ONE);
          if (mirror.tap_value[p][g][t] != value) write_tap(p, g, t, value);
        end
      end
    end
  endtask

  task automatic clip_entry(int start_word, int set_index);
    logic [31:0] value;

    value = entry_value(start_word, 4, 0, set_index);
    if (mirror.segment_value[CLIP_ENTRY] != value || mirror.segment_known[CLIP_ENTRY] != '1) write_checked(segment_address(CLIP_ENTRY), value);
    value = program_value(CLIP_ENTRY, CLIP_ENTRY, 0);
    if ({8'd0, mirror.program_reg} != value) write_checked(PROGRAM_ADDR, value);
    if (!mirror.ctrl_arm) write_ctrl(32'h1);
  endtask

  // one checked run of four words from start_word, with nothing during it
  task automatic clip_play(input int start_word, input int set_index, input string tag);
    int           trigger_edge;
    logic [95:0]  idle_vector;
    logic [191:0] idle_active [4];

    clip_entry(start_word, set_index);
    idle_vector = model_vector;
    idle_active = model_active;
    start_checked_run(2, tag, trigger_edge);
    wait_model();
    clip_note_run(model_first_sample, start_word, set_index, idle_vector, idle_active);
  endtask

  // The gate tag alternates on every edge, so the first gate-0 edge from a
  // given edge follows from the tag seen on the last one.
  function automatic int gate0_edge(int edge_number);
    int seen_edge;
    bit tag;

    seen_edge = core_edge - 1;
    tag       = observed_at(seen_edge)[16];
    return ((tag ^ 1'((edge_number - seen_edge) % 2)) == 1'b0) ? edge_number : edge_number + 1;
  endfunction

  function automatic logic [383:0] clip_word_value(int sample_time, logic [7:0][11:0] channels);
    logic [383:0] value;

    value = '0;
    for (int c = 0; c < CHANNELS; c++) value[96 * sample_time + 12 * c +: 12] = channels[c];
    return value;
  endfunction

  // --------------------------------------------------------------------------
  // Saturation flags: bits, clears, limits and reset
  // --------------------------------------------------------------------------

  task automatic run_clip_flags();
    int               mark;
    int               part_mark;
    bit               loaded;
    bit               seen [4][4][2];
    bit               covered;
    int               bit_index;
    int               gate;
    logic [3:0]       flags;
    logic [3:0][1:0]  fir_gates;
    logic [383:0]     value;
    logic [11:0]      sample;
    logic [7:0][11:0] channels;
    axi_result_t      result;

    watchdog_cycles = core_edge + 40000;
    mark            = error_mark();
    reset_both_plain();
    clip_forget();

    // the generated case, where present
    if (count_lines({cases_dir, "/clip.prog"}) >= 0) begin
      mirror.ignored_count = -1;
      replay("clip", loaded);
      report_check("case_clip", mark, loaded, "case not loaded");
      watchdog_cycles = core_edge + 40000;
      reset_both_plain();
      clip_forget();
    end else begin
      $display("NOTE no case %s/clip, the directed checks alone cover CLIP", cases_dir);
    end

    // ID revision and CLIP after reset
    part_mark = error_mark();
    read_expect(ID_ADDR, 32'(ID_REVISION << 4), 32'h000000F0, "id_revision");
    read_expect(ID_ADDR, ID_VALUE, 32'hFFFFFFFF, "id_revision");
    report_check("id_revision", part_mark, 1'b1);
    part_mark = error_mark();
    for (int p = 0; p < 4; p++) clip_read(p, "clip_reset_value", flags);
    report_check("clip_reset_value", part_mark, 1'b1);
    clip_setup(CLIP_BITS_WORD, CLIP_BITS_WORD + 3);

    // One bit in each partition per run, bit p + k in partition p at sample
    // time p, with x or y one step outside sat16 in either sign. Then
    // writes of the other bits and a write without byte 0's strobe keep the
    // flag, and a write of its bit with bits 31:4 set clears it.
    part_mark = error_mark();
    for (int p = 0; p < 4; p++) for (int b = 0; b < 4; b++) for (int s = 0; s < 2; s++) seen[p][b][s] = 1'b0;
    for (int sign = 0; sign < 2; sign++) begin
      for (int k = 0; k < 4; k++) begin
        fir_gates = '0;
        value     = '0;
        for (int p = 0; p < 4; p++) begin
          bit_index = (p + k) % 4;
          gate      = bit_index % 2;
          if (bit_index >= CLIP_FIR) begin
            fir_gates[p][gate] = 1'b1;
            sample = sign ? -12'sd1024 : 12'sd1024;
          end else begin
            sample = sign ? 12'h800 : 12'h7FF;
          end
          value[96 * p + 12 * (2 * p + gate) +: 12] = sample;
        end
        clip_taps(fir_gates);
        write_wave_word(CLIP_BITS_WORD + 1, value);
        clip_play(CLIP_BITS_WORD, sign ? CLIP_SET_LOW : CLIP_SET_HIGH, "clip_bits");
        for (int p = 0; p < 4; p++) begin
          bit_index = (p + k) % 4;
          clip_read(p, "clip_bits", flags);
          if (flags == 4'(1 << bit_index) && clip_value(p, core_edge) == flags) seen[p][bit_index][sign] = 1'b1;
          clip_write(p, 32'h0000000F & ~(32'd1 << bit_index), 4'hF, "clip_bits", result);
          clip_read(p, "clip_bits", flags);
          clip_write(p, 32'd1 << bit_index, 4'hE, "clip_bits", result);
          clip_read(p, "clip_bits", flags);
          clip_write(p, 32'hFFFFFFF0 | (32'd1 << bit_index), 4'h1, "clip_bits", result);
          clip_read(p, "clip_bits", flags);
        end
        clip_settle();
      end
    end
    covered = 1'b1;
    for (int p = 0; p < 4; p++) for (int b = 0; b < 4; b++) for (int s = 0; s < 2; s++) covered &= seen[p][b][s];
    report_check("clip_bits", part_mark, covered, "a bit of a partition was never seen set alone");

    // all four flags, then cleared one at a time in a different order in
    // every partition
    part_mark = error_mark();
    covered   = 1'b1;
    clip_taps('1);
    write_wave_word(CLIP_BITS_WORD + 1, clip_word_value(0, {8{12'h7FF}}));
    clip_play(CLIP_BITS_WORD, CLIP_SET_HIGH, "clip_clear");
    for (int p = 0; p < 4; p++) begin
      clip_read(p, "clip_clear", flags);
      if (flags != 4'hF) covered = 1'b0;
      clip_write(p, 32'd0, 4'hF, "clip_clear", result);
      clip_read(p, "clip_clear", flags);
      for (int i = 0; i < 4; i++) begin
        clip_write(p, 32'd1 << ((p + i) % 4), 4'hF, "clip_clear", result);
        clip_read(p, "clip_clear", flags);
      end
    end
    clip_settle();
    report_check("clip_clear", part_mark, covered, "not every flag was set before the clears");

    // x at +32767, then x at -32768 on gate 0 and y at +32767 and -32767
    // on gate 1, set nothing
    part_mark = error_mark();
    clip_taps('0);
    write_wave_word(CLIP_BITS_WORD + 1, clip_word_value(0, {8{12'h7FF}}));
    clip_play(CLIP_BITS_WORD, CLIP_SET_LIMIT, "clip_limits");
    for (int p = 0; p < 4; p++) clip_read(p, "clip_limits", flags);
    for (int p = 0; p < 4; p++) fir_gates[p] = 2'b10;
    channels = {4{12'sd1024, 12'h800}};
    value    = clip_word_value(0, channels);
    channels = {4{-12'sd1024, 12'h000}};
    value    = value | clip_word_value(1, channels);
    clip_taps(fir_gates);
    write_wave_word(CLIP_BITS_WORD + 1, value);
    clip_play(CLIP_BITS_WORD, CLIP_SET_ZERO, "clip_limits");
    for (int p = 0; p < 4; p++) clip_read(p, "clip_limits", flags);
    clip_settle();
    report_check("clip_limits", part_mark, 1'b1);

    // flags cleared by a core reset
    part_mark = error_mark();
    covered   = 1'b1;
    clip_taps('1);
    write_wave_word(CLIP_BITS_WORD + 1, clip_word_value(0, {8{12'h7FF}}));
    clip_play(CLIP_BITS_WORD, CLIP_SET_HIGH, "clip_reset");
    for (int p = 0; p < 4; p++) begin
      clip_read(p, "clip_reset", flags);
      if (flags != 4'hF) covered = 1'b0;
    end
    reset_core_parity(0);
    clip_forget();
    for (int p = 0; p < 4; p++) clip_read(p, "clip_reset", flags);
    report_check("clip_reset", part_mark, covered, "not every flag was set before the reset");
  endtask

  // --------------------------------------------------------------------------
  // Saturation flags: offsets, other words and resets
  // --------------------------------------------------------------------------

  localparam int CLIP_SET_SHIFT_A = 25;
  localparam int CLIP_SET_SHIFT_B = 26;
  localparam int CLIP_SET_EDGE    = 27;
  localparam int CLIP_RESET_HOLD  = 6;

  // Sets with the given weight of channel 2p + g on gate g. A weight of 16
  // makes floor((s + 8) / 16) equal to the sample itself.
  function automatic logic [191:0] clip_gate_set(int part, int weight, int offset0, int offset1);
    logic [191:0] value;

    value = '0;
    for (int g = 0; g < 2; g++) value[80 * g + 10 * (2 * part + g) +: 10] = 10'(weight);
    value[160 +: 16] = 16'(offset0);
    value[176 +: 16] = 16'(offset1);
    return value;
  endfunction

  // FIR output y = floor((h0 x + 8192) / 16384) before sat16 of +32767,
  // -32768, +32768 and -32769. Taps near 2.0 step y by 2, so the two tap
  // values reach both sides of each limit.
  function automatic void clip_edge_case(input int index, output logic [15:0] tap, output int x, output bit flagged);
    case (index)
      0:       begin tap = 16'h7FFD; x = 16385;  flagged = 1'b0; end
      1:       begin tap = 16'h7FFE; x = -16385; flagged = 1'b0; end
      2:       begin tap = 16'h7FFE; x = 16385;  flagged = 1'b1; end
      default: begin tap = 16'h7FFD; x = -16386; flagged = 1'b1; end
    endcase
  endfunction

  task automatic clip_first_taps(input logic [3:0][1:0][15:0] first);
    logic [15:0] value;

    for (int p = 0; p < 4; p++) begin
      for (int g = 0; g < 2; g++) begin
        for (int t = 0; t < FIR_TAPS; t++) begin
          value = (t > 0) ? 16'h0000 : first[p][g];
          if (mirror.tap_value[p][g][t] != value) write_tap(p, g, t, value);
        end
      end
    end
  endtask

  // one read of every partition, against the model and the flags intended
  task automatic clip_expect(input logic [3:0] intended [4], input string check);
    logic [3:0] flags;

    for (int p = 0; p < 4; p++) begin
      clip_read(p, check, flags);
      if (flags != intended[p]) fail(check, $sformatf("CLIP of partition %0d is %h, %h intended", p, flags, intended[p]));
    end
  endtask

  task automatic clip_clear_all(input string check);
    axi_result_t result;

    for (int p = 0; p < 4; p++) clip_write(p, 32'hF, 4'hF, check, result);
    clip_settle();
  endtask

  task automatic clip_offset_only();
    int                    mark;
    int                    x;
    int                    offsets [2];
    bit                    flagged;
    logic [15:0]           tap;
    logic [3:0][1:0][15:0] first;
    logic [3:0]            intended [4];
    logic [7:0][11:0]      channels;
    logic [7:0][11:0]      swapped;

    mark = error_mark();

    // y at the limits, the cases rotated by two gates in the second run
    for (int turn = 0; turn < 2; turn++) begin
      channels = '0;
      for (int p = 0; p < 4; p++) begin
        intended[p] = 4'd0;
        for (int g = 0; g < 2; g++) begin
          clip_edge_case((p + g + 2 * turn) % 4, tap, x, flagged);
          first[p][g]               = tap;
          channels[2 * p + g]       = (x > 0) ? 12'sd1024 : -12'sd1024;
          offsets[g]                = x - ((x > 0) ? 16384 : -16384);
          intended[p][CLIP_FIR + g] = flagged;
        end
        write_set(p, CLIP_SET_EDGE, clip_gate_set(p, 256, offsets[0], offsets[1]));
      end
      clip_first_taps(first);
      write_wave_word(CLIP_BITS_WORD + 1, clip_word_value(0, channels));
      clip_play(CLIP_BITS_WORD, CLIP_SET_EDGE, "clip_offset_only");
      clip_expect(intended, "clip_offset_only");
      clip_clear_all("clip_offset_only");
    end

    // Sums of +-1000 pushed out by offsets of +-32000. Each set meets the
    // signs of its offsets in one of the two sample times, and stays in
    // range (31000) in the other.
    for (int p = 0; p < 4; p++) begin
      write_set(p, CLIP_SET_SHIFT_A, clip_gate_set(p, 16, 32000, -32000));
      write_set(p, CLIP_SET_SHIFT_B, clip_gate_set(p, 16, -32000, 32000));
      channels[2 * p]     = 12'sd1000;
      channels[2 * p + 1] = -12'sd1000;
      swapped[2 * p]      = -12'sd1000;
      swapped[2 * p + 1]  = 12'sd1000;
      intended[p]         = 4'b0011;
    end
    clip_taps('0);
    write_wave_word(CLIP_BITS_WORD + 1, clip_word_value(0, channels) | clip_word_value(1, swapped));
    clip_play(CLIP_BITS_WORD, CLIP_SET_SHIFT_A, "clip_offset_only");
    clip_expect(intended, "clip_offset_only");
    clip_clear_all("clip_offset_only");
    clip_play(CLIP_BITS_WORD, CLIP_SET_SHIFT_B, "clip_offset_only");
    clip_expect(intended, "clip_offset_only");
    clip_clear_all("clip_offset_only");

    // The idle gate values are now +-32000. A run without offsets brings
    // them back near 0 before any tap goes above 1.0.
    for (int p = 0; p < 4; p++) intended[p] = 4'd0;
    clip_play(CLIP_BITS_WORD, CLIP_SET_ZERO, "clip_offset_only");
    clip_expect(intended, "clip_offset_only");
    clip_settle();
    report_check("clip_offset_only", mark, 1'b1);
  endtask

  // every flag set in every partition by one run
  task automatic clip_set_all(input string check, output bit all_set);
    logic [3:0] flags;

    clip_taps('1);
    clip_play(CLIP_BITS_WORD, CLIP_SET_HIGH, check);
    all_set = 1'b1;
    for (int p = 0; p < 4; p++) begin
      clip_read(p, check, flags);
      if (flags != 4'hF) all_set = 1'b0;
    end
  endtask

  // Writes with bits 3:0 set to SETS, the taps, the coefficient words and
  // the reserved words whose word address differs from CLIP in one bit.
  task automatic clip_other_writes();
    int          mark;
    bit          all_set;
    logic [16:0] address;
    logic [3:0]  intended [4];

    mark = error_mark();
    write_wave_word(CLIP_BITS_WORD + 1, clip_word_value(0, {8{12'h7FF}}));
    clip_set_all("clip_other_writes", all_set);
    for (int p = 0; p < 4; p++) begin
      for (int b = 2; b <= 12; b++) begin
        address = clip_address(p) ^ 17'(1 << b);
        write_checked(address, 32'hFFFFFFFF, (b % 2 == 0) ? 4'hF : 4'h1, "clip_other_writes");
      end
      write_checked(tap_address(p, 1, FIR_TAPS - 1), 32'h0000000F, 4'h1, "clip_other_writes");
      write_checked(coef_address(p, 0, 128, 1), 32'h0000000F, 4'hF, "clip_other_writes");
      write_checked(sets_address(p), 32'h0000000F, 4'h1, "clip_other_writes");
    end
    for (int p = 0; p < 4; p++) intended[p] = 4'hF;
    clip_expect(intended, "clip_other_writes");
    report_check("clip_other_writes", mark, all_set, "not every flag was set before the writes");
  endtask

  // Core reset delay cycles after the handshake of the transfer in hand
  task automatic core_reset_after_handshake(input bit is_write, input int delay, output int fall, output int rise);
    int waited;

    waited = 0;
    do begin
      @(posedge axi_aclk);
      waited = waited + 1;
    end while (!(is_write ? (s_axi_awvalid && s_axi_awready) : (s_axi_arvalid && s_axi_arready)) && waited < 100);
    @(negedge clk_core);
    core_reset_pulse(delay, fall, rise);
  endtask

  // A CLIP read or write with its response held CLIP_RESET_HOLD cycles,
  // and a core reset delay cycles after its handshake. An undisturbed
  // access just before gives the edge at which the response would come.
  task automatic clip_reset_transfer(input bit is_write, input int part, input int delay, input string check,
                                     inout int before_count, inout int held_count);
    int          fall;
    int          rise;
    int          answer_edge;
    bit          all_set;
    bit          okay_right;
    bit          error_right;
    string       kind;
    logic [3:0]  expected;
    logic [3:0]  intended [4];
    axi_result_t probe;
    axi_result_t result;

    if (is_write) kind = "write";
    else kind = "read";
    clip_set_all(check, all_set);
    if (!all_set) fail(check, "not every flag was set before the reset");
    expected = clip_value(part, core_edge);

    axi_hold_cycles = CLIP_RESET_HOLD;
    if (is_write) axi_write(clip_address(part), 32'd0, 4'hF, probe);
    else axi_read(clip_address(part), probe);
    axi_drive_point();
    fork
      if (is_write) axi_write(clip_address(part), 32'd0, 4'hF, result);
      else axi_read(clip_address(part), result);
      core_reset_after_handshake(is_write, delay, fall, rise);
    join
    axi_hold_cycles = -1;

    answer_edge = result.taken_edge + probe.valid_edge - probe.taken_edge;
    okay_right  = result.resp == RESP_OKAY && (is_write || result.data == {28'd0, expected});
    error_right = result.resp == RESP_SLVERR && (is_write || result.data == 32'd0);
    if (!probe.done || probe.resp != RESP_OKAY) begin
      fail(check, $sformatf("undisturbed CLIP %s answered %0d", kind, probe.resp));
    end else if (!result.done) begin
      fail(check, $sformatf("CLIP %s with a core reset %0d cycles after the handshake not answered", kind, delay));
    end else if (fall - result.taken_edge != delay) begin
      fail(check, $sformatf("core reset at edge %0d, %0d intended after the handshake at %0d", fall, delay, result.taken_edge));
    end else if (result.valid_edge <= fall || answer_edge <= fall) begin
      if (!okay_right) begin
        fail(check, $sformatf("CLIP %s presented at edge %0d before the core reset at %0d: data %h answer %0d, expected %h OKAY",
                              kind, result.valid_edge, fall, result.data, result.resp, expected));
      end
      if (result.response_edge > fall + CORE_RESET_GRACE) held_count = held_count + 1;
    end else if (answer_edge > fall + CORE_RESET_GRACE) begin
      if (!error_right) begin
        fail(check, $sformatf("CLIP %s due at edge %0d, core reset at %0d: data %h answer %0d, expected 0 SLVERR",
                              kind, answer_edge, fall, result.data, result.resp));
      end
      before_count = before_count + 1;
    end else if (!okay_right && !error_right) begin
      fail(check, $sformatf("CLIP %s due at edge %0d, core reset at %0d: data %h answer %0d",
                            kind, answer_edge, fall, result.data, result.resp));
    end

    // flags cleared by the reset
    clip_forget();
    for (int p = 0; p < 4; p++) intended[p] = 4'd0;
    clip_expect(intended, check);
  endtask

  // Distinct flags in each partition through an AXI4-Lite reset of the
  // minimum length, then core resets in CLIP transfers.
  task automatic clip_axi_reset();
    int          mark;
    int          length;
    int          before_count [2];
    int          held_count [2];
    string       kind_name [2];
    logic [3:0]  intended [4];
    axi_result_t result;

    mark = error_mark();
    for (int p = 0; p < 4; p++) begin
      clip_write(p, 32'(1 << p), 4'h1, "clip_axi_reset", result);
      intended[p] = 4'hF & ~4'(1 << p);
    end
    clip_expect(intended, "clip_axi_reset");
    @(negedge clk_core);
    reset_axi_assert();
    wait_cycles(2 * AXI_RESET_CYCLES);
    reset_jitter();
    reset_axi_release();
    clip_expect(intended, "clip_axi_reset");
    clip_settle();

    // every cycle from the handshake to past the held response
    axi_read(clip_address(0), result);
    clip_judge(0, result, "clip_axi_reset");
    length       = result.valid_edge - result.taken_edge + 2 * CLIP_RESET_HOLD + 2;
    kind_name[0] = "read";
    kind_name[1] = "write";
    for (int kind = 0; kind < 2; kind++) begin
      before_count[kind] = 0;
      held_count[kind]   = 0;
      for (int delay = 0; delay <= length; delay++) begin
        clip_reset_transfer(kind == 1, delay % 4, delay, "clip_axi_reset", before_count[kind], held_count[kind]);
      end
      $display("CLIP core reset in a %s, 0 to %0d cycles after the handshake: %0d before the response, %0d while it is held",
               kind_name[kind], length, before_count[kind], held_count[kind]);
    end
    report_check("clip_axi_reset", mark, before_count[0] > 0 && held_count[0] > 0 && before_count[1] > 0 && held_count[1] > 0,
                 "no core reset clearly before the response, or none during a held response, for a read and a write");
  endtask

  task automatic run_clip_corners();
    watchdog_cycles = core_edge + 80000;
    clip_offset_only();
    clip_other_writes();
    clip_axi_reset();
  endtask

  // --------------------------------------------------------------------------
  // Saturation flags: access edge against the set edge
  // --------------------------------------------------------------------------

  // Lead from the request to the handshake edge of an idle CLIP write and
  // read, to aim the swept accesses.
  task automatic clip_measure_leads();
    axi_result_t result;

    wait_cycles(3);
    clip_write(0, 32'd0, 4'hF, "clip_timing", result);
    clip_write_lead = result.taken_edge - result.request_edge;
    wait_cycles(3);
    axi_read(clip_address(0), result);
    clip_judge(0, result, "clip_timing");
    clip_read_lead = result.taken_edge - result.request_edge;
    $display("CLIP leads from request to handshake: write %0d, read %0d edges", clip_write_lead, clip_read_lead);
  endtask

  // Target word of every partition for one bit, and the taps. The other gate
  // has tap 2.0, so the first word of the clear runs, which saturates every
  // gate, sets three or four flags.
  task automatic clip_sweep_setup(int bit_index);
    int               gate;
    logic [3:0][1:0]  fir_gates;
    logic [7:0][11:0] channels;

    gate      = bit_index % 2;
    fir_gates = '1;
    channels  = '0;
    for (int p = 0; p < 4; p++) begin
      fir_gates[p][gate]    = bit_index >= CLIP_FIR;
      channels[2 * p + gate] = (bit_index >= CLIP_FIR) ? 12'sd1024 : 12'h7FF;
    end
    clip_taps(fir_gates);
    write_wave_word(CLIP_CLEAR_WORD, clip_word_value(0, {8{12'h7FF}}));
    write_wave_word(CLIP_CLEAR_WORD + 2, clip_word_value(0, channels));
  endtask

  function automatic string from_w(int edges);
    return (edges < 0) ? $sformatf("W-%0d", -edges) : $sformatf("W+%0d", edges);
  endfunction

  function automatic void clip_note_offset(int kind, int part, int bit_index, int offset, logic [3:0] flags);
    if (offset >= -CLIP_REACH && offset <= CLIP_REACH) clip_outcome[kind][part][bit_index][offset + CLIP_REACH] = int'(flags[bit_index]);
  endfunction

  // Words: every gate saturated, quiet, the target, quiet. A write of 0xF
  // has its clear edge W+3 placed around the set edge F of the target flag.
  // Offset F - (W+3) of 0 or more leaves the target set, and every other
  // flag is cleared.
  task automatic clip_sweep_clear(int part, int bit_index, int delta);
    int           trigger_edge;
    int           first;
    int           set_edge;
    int           offset;
    logic [3:0]   flags;
    logic [3:0]   expected;
    logic [95:0]  idle_vector;
    logic [191:0] idle_active [4];
    axi_result_t  result;

    clip_entry(CLIP_CLEAR_WORD, CLIP_SET_HIGH);
    idle_vector = model_vector;
    idle_active = model_active;
    start_checked_run(2, "clip_clear_collision", trigger_edge);
    first    = gate0_edge(trigger_edge + 20);
    set_edge = first + 16 + bit_index % 2 - ((bit_index >= CLIP_FIR) ? 0 : 3);
    wait_edge(set_edge + delta - CONTROL_TAKE_EDGES - 3 - clip_write_lead - 1);
    clip_write(part, 32'hF, 4'hF, "clip_clear_collision", result);
    offset = set_edge - (result.taken_edge + CONTROL_TAKE_EDGES + 3);
    wait_model();
    if (model_first_sample != first) fail("clip_alignment", $sformatf("first sample at %0d, %0d expected", model_first_sample, first));
    clip_note_run(model_first_sample, CLIP_CLEAR_WORD, CLIP_SET_HIGH, idle_vector, idle_active);
    clip_read(part, "clip_clear_collision", flags);
    expected = (offset >= 0) ? 4'(1 << bit_index) : 4'd0;
    if (flags != expected) begin
      fail("clip_clear_collision", $sformatf("partition %0d bit %0d set at %s of a clear: CLIP %h, expected %h",
                                             part, bit_index, from_w(offset + 3), flags, expected));
    end
    clip_note_offset(0, part, bit_index, offset, flags);
    clip_settle();
  endtask

  // Words: quiet, the target, quiet, quiet, after a clear. A read has its
  // edge W+2 placed around F, and the next read follows at once. Offset
  // F - (W+2) of 0 or less returns the flag set. The next read returns it.
  task automatic clip_sweep_read(int part, int bit_index, int delta);
    int           trigger_edge;
    int           first;
    int           set_edge;
    int           offset;
    logic [3:0]   expected;
    logic [95:0]  idle_vector;
    logic [191:0] idle_active [4];
    axi_result_t  result;
    axi_result_t  swept;
    axi_result_t  next;

    clip_write(part, 32'hF, 4'hF, "clip_read_edge", result);
    clip_entry(CLIP_READ_WORD, CLIP_SET_HIGH);
    idle_vector = model_vector;
    idle_active = model_active;
    start_checked_run(2, "clip_read_edge", trigger_edge);
    first    = gate0_edge(trigger_edge + 20);
    set_edge = first + 8 + bit_index % 2 - ((bit_index >= CLIP_FIR) ? 0 : 3);
    wait_edge(set_edge + delta - CONTROL_TAKE_EDGES - 2 - clip_read_lead - 1);
    axi_read(clip_address(part), swept);
    axi_read(clip_address(part), next);
    offset = set_edge - (swept.taken_edge + CONTROL_TAKE_EDGES + 2);
    wait_model();
    if (model_first_sample != first) fail("clip_alignment", $sformatf("first sample at %0d, %0d expected", model_first_sample, first));
    clip_note_run(model_first_sample, CLIP_READ_WORD, CLIP_SET_HIGH, idle_vector, idle_active);
    clip_judge(part, swept, "clip_read_edge");
    clip_judge(part, next, "clip_read_edge");
    expected = (offset <= 0) ? 4'(1 << bit_index) : 4'd0;
    if (swept.data != {28'd0, expected}) begin
      fail("clip_read_edge", $sformatf("partition %0d bit %0d set at %s of a read: CLIP %h, expected %h",
                                       part, bit_index, from_w(offset + 2), swept.data, expected));
    end
    if (next.taken_edge + CONTROL_TAKE_EDGES + 2 >= set_edge && next.data != 32'(1 << bit_index)) begin
      fail("clip_read_edge", $sformatf("partition %0d bit %0d set at %s of the next read: CLIP %h",
                                       part, bit_index, from_w(set_edge - next.taken_edge - CONTROL_TAKE_EDGES), next.data));
    end
    clip_note_offset(1, part, bit_index, offset, swept.data[3:0]);
    clip_settle();
  endtask

  // Outcome at each offset, one line per partition and bit, and whether
  // every offset near 0 was seen.
  function automatic bit clip_offsets_covered(int kind, string name);
    string line;
    bit    covered;

    covered = 1'b1;
    for (int p = 0; p < 4; p++) begin
      for (int b = 0; b < 4; b++) begin
        line = "";
        for (int i = 0; i < CLIP_SPAN; i++) line = {line, (clip_outcome[kind][p][b][i] == 2) ? "." : $sformatf("%0d", clip_outcome[kind][p][b][i])};
        $display("CLIP %s partition %0d bit %0d, offset %0d to %0d: %s", name, p, b, -CLIP_REACH, CLIP_REACH, line);
        for (int i = CLIP_REACH - CLIP_NEAR; i <= CLIP_REACH + CLIP_NEAR; i++) if (clip_outcome[kind][p][b][i] == 2) covered = 1'b0;
      end
    end
    return covered;
  endfunction

  // The sweep runs in both vector phases, because W is always odd and the
  // parity of each set edge follows the phase.
  task automatic run_clip_timing();
    int mark;
    bit covered;

    watchdog_cycles = core_edge + 200000;
    for (int kind = 0; kind < 2; kind++)
      for (int p = 0; p < 4; p++) for (int b = 0; b < 4; b++) for (int i = 0; i < CLIP_SPAN; i++) clip_outcome[kind][p][b][i] = 2;
    clip_setup(CLIP_CLEAR_WORD, CLIP_CLEAR_WORD + 4);

    // clear on the set edge
    mark = error_mark();
    for (int parity = 0; parity < 2; parity++) begin
      reset_core_parity(parity);
      clip_forget();
      clip_measure_leads();
      for (int b = 0; b < 4; b++) begin
        clip_sweep_setup(b);
        for (int p = 0; p < 4; p++) begin
          for (int delta = -CLIP_REACH + 1; delta < CLIP_REACH; delta += 2) clip_sweep_clear(p, b, delta);
        end
      end
    end
    covered = clip_offsets_covered(0, "clear at F - (W+3)");
    report_check("clip_clear_collision", mark, covered, $sformatf("offsets -%0d to %0d not all swept", CLIP_NEAR, CLIP_NEAR));

    // read on the set edge
    mark = error_mark();
    for (int parity = 0; parity < 2; parity++) begin
      reset_core_parity(parity);
      clip_forget();
      clip_measure_leads();
      for (int b = 0; b < 4; b++) begin
        clip_sweep_setup(b);
        for (int p = 0; p < 4; p++) begin
          for (int delta = -CLIP_REACH + 1; delta < CLIP_REACH; delta += 2) clip_sweep_read(p, b, delta);
        end
      end
    end
    covered = clip_offsets_covered(1, "read at F - (W+2)");
    report_check("clip_read_edge", mark, covered, $sformatf("offsets -%0d to %0d not all swept", CLIP_NEAR, CLIP_NEAR));
  endtask

  // --------------------------------------------------------------------------
  // Run selection and watchdog
  // --------------------------------------------------------------------------

  // Each run is a process of its own, which keeps the compiled code of
  // every process small. The initial values are declared, so that no run
  // starts on a random start value.
  int run_number   = -1;
  bit run_finished = 1'b0;

  initial begin wait (run_number == 0);  run_workload();                                    run_finished = 1'b1; end
  initial begin wait (run_number == 1);  run_case_check("playback", "dr6_zero_fields");     then_falling();
                                         then_handover();
                                         then_ninth();                                      run_finished = 1'b1; end
  initial begin wait (run_number == 2);  run_case_check("swap", "dr1_swap_edge");           then_falling();
                                         then_handover();
                                         then_ninth();                                      run_finished = 1'b1; end
  initial begin wait (run_number == 3);  run_case_check("first_set", "dr2_first_set");      run_finished = 1'b1; end
  initial begin wait (run_number == 4);  run_case_check("gain", "dr3_unit_gain");
                                         run_clip_flags();
                                         run_clip_corners();                                run_finished = 1'b1; end
  initial begin wait (run_number == 5);  run_case_check("fir_settle", "");
                                         run_clip_timing();                                 run_finished = 1'b1; end
  initial begin wait (run_number == 6);  run_axi_owners();                                  run_finished = 1'b1; end
  initial begin wait (run_number == 7);  run_reset_core();                                  run_finished = 1'b1; end
  initial begin wait (run_number == 8);  run_reset_axi();                                   run_finished = 1'b1; end
  initial begin wait (run_number == 9);  run_reset_both();                                  run_finished = 1'b1; end
  initial begin wait (run_number == 10); run_trigger();                                     run_finished = 1'b1; end
  initial begin wait (run_number == 11); run_random();                                      run_finished = 1'b1; end
  initial begin wait (run_number == 13); run_falling();                                     run_finished = 1'b1; end
  initial begin wait (run_number == 14); run_ninth();                                       run_finished = 1'b1; end

  // The bench keeps to 12 runs, so the FALLING checks also follow the
  // playback and swap runs (AXI4-Lite offsets 0 and 0.5 ns) after a reset
  // of both domains, when +falling is given.
  task automatic then_falling();
    if (!$test$plusargs("falling")) return;
    reset_both_plain();
    run_falling();
  endtask

  // The same for the checks of the transfers at the resets and of the
  // clear of IGNORED (+handover), which depend on the phase of axi_aclk
  task automatic then_handover();
    if (!$test$plusargs("handover")) return;
    reset_both_plain();
    run_handover();
  endtask

  // The same for the checks of the ninth bits on the 512-word top (+ninth)
  task automatic then_ninth();
    if (!$test$plusargs("ninth")) return;
    reset_both_plain();
    if (!WIDE) fail("ninth", "the ninth bits are checked on the 512-word top alone");
    else run_ninth();
  endtask

  initial begin
    string other_case;

    wait (run_number == 12);
    other_case = "smoke";
    void'($value$plusargs("case=%s", other_case));
    run_case_check(other_case, "");
    run_finished = 1'b1;
  end

  initial begin
    int seed;

    test_name       = "workload";
    seed            = 1;
    watchdog_cycles = 400000;
    seen_dr1        = 1'b0;
    seen_dr2        = 1'b0;
    seen_dr3        = 1'b0;
    seen_dr6        = 1'b0;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    cases_dir = "tests/cases";
    void'($value$plusargs("cases=%s", cases_dir));
    make_objects(seed);

    // resets from time 0, nothing judged until they act
    wait_cycles(10);
    rules_on = 1'b1;
    wait_cycles(CORE_RESET_CYCLES - 10);
    reset_core_release();
    reset_axi_release();
    wait_cycles(20);

    $display("RUN %s: clk_core %0.3f ns, axi_aclk %0.2f ns after it, FIR_TAPS %0d", test_name, period_ns, axi_offset_ns, FIR_TAPS);
    case (test_name)
      "workload":   run_number = 0;
      "playback":   run_number = 1;
      "swap":       run_number = 2;
      "first_set":  run_number = 3;
      "gain":       run_number = 4;
      "fir_settle": run_number = 5;
      "axi_owners": run_number = 6;
      "reset_core": run_number = 7;
      "reset_axi":  run_number = 8;
      "reset_both": run_number = 9;
      "trigger":    run_number = 10;
      "random":     run_number = 11;
      "case":       run_number = 12;
      "falling":    run_number = 13;
      "ninth":      run_number = 14;
      default: begin
        fail("test_name", {"unknown run ", test_name});
        run_finished = 1'b1;
      end
    endcase
    wait (run_finished);
    finish_bench();
  end

  initial begin
    int limit;

    limit = 0;
    void'($value$plusargs("watchdog=%d", limit));
    forever begin
      @(negedge clk_core);
      if (limit > 0) watchdog_cycles = limit;
      if (core_edge > watchdog_cycles) begin
        $display("ERROR watchdog: %s still running after %0d cycles", test_name, watchdog_cycles);
        $display("BENCH FAIL %s: watchdog", test_name);
        $error("watchdog");
        $finish;
      end
    end
  end

endmodule
