// ----------------------------------------------------------------------------
// vgm_sequencer.sv: trigger, segment table and run sequencing
// ----------------------------------------------------------------------------
module vgm_sequencer
  import vgm_pkg::*;
#(
  parameter  int WAVE_WORDS  = 256,
  localparam int WORD_BITS   = $clog2(WAVE_WORDS),
  localparam int ENTRY_WIDTH = 32 + 2 * (WORD_BITS - 8)
) (
  input  logic                   clk,
  input  logic                   rst_n,
  input  logic                   scan_en,

  // run control
  input  logic                   trigger,
  input  logic                   arm,
  input  logic                   falling,
  input  logic                   start,
  input  logic                   stop,
  input  logic [7:0]             program_first,
  input  logic [7:0]             program_last,
  input  logic [7:0]             program_loops,
  output logic                   running,
  output logic [7:0]             entry,
  output logic [1:0]             ignored,

  // vector phase
  input  logic                   vec_valid,

  // segment table pins
  input  logic                   table_enable,
  input  logic                   table_write,
  input  logic [ADDR_WIDTH-1:0]  table_address,
  input  logic [ENTRY_WIDTH-1:0] table_wdata,
  input  logic [3:0]             table_byte_mask,
  output logic [ENTRY_WIDTH-1:0] table_rdata,

  // owner requests
  output logic                   table_read,
  output logic [ADDR_WIDTH-1:0]  table_read_address,
  output logic                   word_read,
  output logic [WORD_BITS-1:0]   word_address,
  output logic                   word_first,

  // set preload
  output logic                   set_load,
  output logic [7:0]             set_index
);

  // --- trigger and start ----------------------------------------------------

  // Both samples reset high, so a trigger that is already high when reset
  // ends is not taken as an edge.
  logic trigger_sample;
  logic trigger_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      trigger_sample <= 1'b1;
      trigger_last   <= 1'b1;
    end else begin
      trigger_sample <= trigger;
      trigger_last   <= trigger_sample;
    end
  end

  logic trigger_start;
  logic run_start;

  // CTRL.FALLING selects the edge (revision 3): both samples are compared
  // after the same inversion, so a change of FALLING alone is never an edge.
  assign trigger_start = (trigger_sample ^ falling) & ~(trigger_last ^ falling) & arm;
  assign run_start     = (trigger_start | start) & ~running;

  // requests ignored
  always_comb begin
    if (running) begin
      ignored = {1'b0, trigger_start} + {1'b0, start};
    end else begin
      ignored = {1'b0, trigger_start & start};
    end
  end

  // program latched at the start
  logic       program_clk;
  logic [7:0] run_first;
  logic [7:0] run_last;

  vgm_clock_gate u_program_gate (
    .clk     (clk),
    .enable  (run_start | ~rst_n),
    .scan_en (scan_en),
    .gclk    (program_clk)
  );

  always_ff @(posedge program_clk) begin
    if (!rst_n) begin
      run_first <= '0;
      run_last  <= '0;
    end else begin
      run_first <= program_first;
      run_last  <= program_last;
    end
  end

  // --- segment table --------------------------------------------------------

  logic [31:0] table_mask;

  for (genvar b = 0; b < 4; b++) begin : g_table_mask
    assign table_mask[8*b +: 8] = {8{table_byte_mask[b]}};
  end

  // The ninth bits of START and LENGTH sit in bits 32 and 33 under the
  // strobes of their bytes. Bits 47 to 34 are never written or read.
  if (WAVE_WORDS == 512) begin : g_table
    logic [47:0] rdata;

    vgm_sram_256x48 u_table (
      .clk    (clk),
      .enable (table_enable),
      .write  (table_write),
      .addr   (table_address),
      .wdata  ({14'd0, table_wdata}),
      .wmask  ({14'd0, table_byte_mask[1:0], table_mask}),
      .rdata  (rdata)
    );

    assign table_rdata = rdata[ENTRY_WIDTH-1:0];
  end else begin : g_table
    vgm_sram_256x32 u_table (
      .clk    (clk),
      .enable (table_enable),
      .write  (table_write),
      .addr   (table_address),
      .wdata  (table_wdata),
      .wmask  (table_mask),
      .rdata  (table_rdata)
    );
  end

  // The arbiter always serves the sequencer first, so its read data is at
  // the pins a fixed three edges after the request.
  logic [1:0] table_return;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_return <= '0;
    end else begin
      table_return <= {table_return[0], table_read};
    end
  end

  // entry register at the pins
  logic                   next_clk;
  logic [ENTRY_WIDTH-1:0] next_entry;
  logic [WORD_BITS-1:0]   next_start;
  logic [WORD_BITS-1:0]   next_length;
  logic [7:0]             next_repeat;
  logic [7:0]             next_set;

  vgm_clock_gate u_next_gate (
    .clk     (clk),
    .enable  (table_return[1] | ~rst_n),
    .scan_en (scan_en),
    .gclk    (next_clk)
  );

  always_ff @(posedge next_clk) begin
    if (!rst_n) begin
      next_entry <= '0;
    end else begin
      next_entry <= table_rdata;
    end
  end

  if (WAVE_WORDS == 512) begin : g_ninth
    assign next_start  = {next_entry[32], next_entry[7:0]};
    assign next_length = {next_entry[33], next_entry[15:8]};
  end else begin : g_ninth
    assign next_start  = next_entry[7:0];
    assign next_length = next_entry[15:8];
  end

  assign next_repeat = next_entry[23:16];
  assign next_set    = next_entry[31:24];

  // --- word issue -----------------------------------------------------------

  logic                 playing;
  logic                 preloading;
  logic [2:0]           timer;
  logic [WORD_BITS-1:0] word_count;
  logic [7:0]           repeat_left;
  logic                 segment_first;
  logic                 queued;
  logic [7:0]           fetch_loops;
  logic                 fetch_end;
  logic [WORD_BITS-1:0] current_start;
  logic [WORD_BITS-1:0] current_length;
  logic [7:0]           current_set;

  // Words leave on the vector phase, so sample time 0 of every word reaches
  // the broadcast stages with vec_valid.
  logic issue;

  assign issue = playing & (timer == 3'd0) & vec_valid & ~stop;

  // Words left after the first of a segment. The low eight bits of LENGTH
  // count modulo 256, so 0 gives 256, and the ninth bit adds 256.
  function automatic logic [WORD_BITS-1:0] words_after_first(logic [WORD_BITS-1:0] length);
    words_after_first      = length;
    words_after_first[7:0] = length[7:0] - 8'd1;
  endfunction

  // next word
  logic                 segment_more;
  logic                 entry_more;
  logic                 consume;
  logic [WORD_BITS-1:0] issue_address;
  logic [WORD_BITS-1:0] issue_count;
  logic [7:0]           issue_repeat;
  logic                 issue_first;
  logic                 issue_queued;
  logic                 issue_final;

  always_comb begin
    segment_more = (word_count != '0);
    entry_more   = (repeat_left != 8'd0);
    consume      = ~segment_more & ~entry_more;

    if (segment_more) begin
      issue_address = word_address + WORD_BITS'(1);
      issue_count   = word_count - WORD_BITS'(1);
      issue_repeat  = repeat_left;
      issue_first   = 1'b0;
    end else if (entry_more) begin
      issue_address = current_start;
      issue_count   = words_after_first(current_length);
      issue_repeat  = repeat_left - 8'd1;
      issue_first   = 1'b1;
    end else begin
      issue_address = next_start;
      issue_count   = words_after_first(next_length);
      issue_repeat  = next_repeat;
      issue_first   = 1'b1;
    end

    issue_queued = consume ? ~fetch_end : queued;
    issue_final  = (issue_count == '0) & (issue_repeat == 8'd0) & ~issue_queued;
  end

  // entry after the one last fetched
  logic [7:0] fetch_following;
  logic [7:0] loops_following;

  always_comb begin
    if (table_read_address == run_last) begin
      fetch_following = run_first;
      loops_following = fetch_loops - 8'd1;
    end else begin
      fetch_following = table_read_address + 8'd1;
      loops_following = fetch_loops;
    end
  end

  logic fetch_next;
  logic playing_next;

  assign fetch_next   = issue & consume & ~fetch_end;
  assign playing_next = run_start | (playing & ~stop & ~(issue & issue_final));

  // run state
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      playing       <= 1'b0;
      preloading    <= 1'b0;
      running       <= 1'b0;
      timer         <= '0;
      word_read     <= 1'b0;
      word_first    <= 1'b0;
      word_address  <= '0;
      word_count    <= '0;
      repeat_left   <= '0;
      segment_first <= 1'b0;
    end else begin
      playing    <= playing_next;
      running    <= playing_next | issue | word_read;
      word_read  <= issue;
      word_first <= issue & issue_first;

      if (run_start) begin
        preloading <= 1'b1;
      end else if (issue) begin
        preloading <= 1'b0;
      end

      if (run_start | issue) begin
        timer <= 3'd7;
      end else if (timer != 3'd0) begin
        timer <= timer - 3'd1;
      end

      if (run_start) begin
        word_count  <= '0;
        repeat_left <= '0;
      end else if (issue) begin
        word_address  <= issue_address;
        word_count    <= issue_count;
        repeat_left   <= issue_repeat;
        segment_first <= issue_first;
      end
    end
  end

  // fetch ahead
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      table_read         <= 1'b0;
      table_read_address <= '0;
      fetch_loops        <= '0;
      fetch_end          <= 1'b0;
      queued             <= 1'b0;
    end else begin
      table_read <= run_start | fetch_next;

      if (run_start) begin
        table_read_address <= program_first;
        fetch_loops        <= program_loops;
        fetch_end          <= (program_first == program_last) & (program_loops == 8'd0);
        queued             <= 1'b1;
      end else if (fetch_next) begin
        table_read_address <= fetch_following;
        fetch_loops        <= loops_following;
        fetch_end          <= (fetch_following == run_last) & (loops_following == 8'd0);
      end else if (issue & consume) begin
        queued <= 1'b0;
      end
    end
  end

  // entry playing
  logic current_clk;

  vgm_clock_gate u_current_gate (
    .clk     (clk),
    .enable  ((issue & consume) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (current_clk)
  );

  always_ff @(posedge current_clk) begin
    if (!rst_n) begin
      current_start  <= '0;
      current_length <= '0;
      current_set    <= '0;
      entry          <= '0;
    end else begin
      current_start  <= next_start;
      current_length <= next_length;
      current_set    <= next_set;
      entry          <= table_read_address;
    end
  end

  // --- set preload ----------------------------------------------------------

  // The first set leaves on the edge after its entry reaches the pins. Each
  // later set leaves five edges after the first word of the segment before
  // it, so it reaches the partitions three cycles after that segment's swap
  // and five cycles before its own.
  logic preload_first;
  logic preload_next;

  assign preload_first = preloading & (timer == 3'd4);
  assign preload_next  = ~preloading & segment_first & (timer == 3'd3) & (entry_more | queued);

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      set_load  <= 1'b0;
      set_index <= '0;
    end else begin
      set_load <= playing & ~stop & (preload_first | preload_next);

      if (preload_first | preload_next) begin
        set_index <= entry_more ? current_set : next_set;
      end
    end
  end

endmodule
