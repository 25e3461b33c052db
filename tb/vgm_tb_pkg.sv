// ----------------------------------------------------------------------------
// vgm_tb_pkg.sv: testbench address map and sample arithmetic
// ----------------------------------------------------------------------------
package vgm_tb_pkg;

  import vgm_pkg::*;

  // --------------------------------------------------------------------------
  // Top under test
  // --------------------------------------------------------------------------

  // The design file of the 512-word top gives the define.
`ifdef VGM_W512
  localparam int          WAVE_WORDS     = 512;
  localparam string       CASE_SUFFIX    = "_w512";
`else
  localparam int          WAVE_WORDS     = 256;
  localparam string       CASE_SUFFIX    = "";
`endif
  localparam bit          WIDE           = WAVE_WORDS == 512;

  // --------------------------------------------------------------------------
  // Address map
  // --------------------------------------------------------------------------

  localparam logic [16:0] SEGMENT_BASE   = 17'h04000;
  localparam logic [16:0] EXT_ADDR       = 17'h04400;
  localparam logic [16:0] NINTH_BASE     = 17'h04800;
  localparam logic [16:0] WAVE_HIGH_BASE = 17'h08000;
  localparam logic [16:0] CTRL_ADDR      = 17'h05000;
  localparam logic [16:0] PROGRAM_ADDR   = 17'h05004;
  localparam logic [16:0] STATUS_ADDR    = 17'h05008;
  localparam logic [16:0] IGNORED_ADDR   = 17'h0500C;
  localparam logic [16:0] ID_ADDR        = 17'h05010;
  localparam logic [16:0] SIZE_ADDR      = 17'h05014;
  localparam logic [16:0] PART_BASE      = 17'h10000;
  localparam int          PART_STRIDE    = 'h2000;
  localparam int          TAP_OFFSET     = 'h1800;
  localparam int          GATE_STRIDE    = 'h20;
  localparam int          SETS_OFFSET    = 'h1C00;
  localparam int          CLIP_OFFSET    = 'h1C04;

  localparam int          ID_REVISION    = 3;
  localparam logic [31:0] ID_VALUE       = {24'h56474D, 4'(ID_REVISION), 4'(FIR_TAPS)};
  localparam logic [15:0] TAP0_RESET     = 16'h4000;

  localparam logic [1:0]  RESP_OKAY      = 2'b00;
  localparam logic [1:0]  RESP_SLVERR    = 2'b10;

  // CTRL fields
  localparam int          CTRL_ARM       = 0;
  localparam int          CTRL_START     = 1;
  localparam int          CTRL_STOP      = 2;
  localparam int          CTRL_FALLING   = 3;

  // CLIP bits: SUM0, SUM1, FIR0, FIR1
  localparam int          CLIP_SUM       = 0;
  localparam int          CLIP_FIR       = 2;

  typedef enum int {
    REGION_NONE,
    REGION_WAVE,
    REGION_SEGMENT,
    REGION_CTRL,
    REGION_PROGRAM,
    REGION_STATUS,
    REGION_IGNORED,
    REGION_ID,
    REGION_SIZE,
    REGION_EXT,
    REGION_NINTH,
    REGION_COEF,
    REGION_TAP,
    REGION_SETS,
    REGION_CLIP
  } region_t;

  typedef struct packed {
    region_t region;
    int      word;
    int      lane;
    int      part;
    int      bank;
    int      set;
    int      half;
    int      gate;
    int      tap;
  } target_t;

  function automatic target_t decode(logic [16:0] address);
    target_t     target;
    logic [16:0] a;
    int          offset;

    a = {address[16:2], 2'b00};
    target = '{region: REGION_NONE, default: 0};

    if (a < 17'h04000) begin
      target.word = int'(a[13:6]);
      target.lane = int'(a[5:2]);
      if (target.lane < 12) target.region = REGION_WAVE;
    end else if (WIDE && a >= WAVE_HIGH_BASE && a < 17'h0C000) begin
      target.word = 256 + int'(a[13:6]);
      target.lane = int'(a[5:2]);
      if (target.lane < 12) target.region = REGION_WAVE;
    end else if (a < 17'h04400) begin
      target.region = REGION_SEGMENT;
      target.word   = int'(a[9:2]);
    end else if (WIDE && a == EXT_ADDR) begin
      target.region = REGION_EXT;
    end else if (WIDE && a >= NINTH_BASE && a < 17'h04C00) begin
      target.region = REGION_NINTH;
      target.word   = int'(a[9:2]);
    end else if (a == SIZE_ADDR) begin
      target.region = REGION_SIZE;
    end else if (a == CTRL_ADDR) begin
      target.region = REGION_CTRL;
    end else if (a == PROGRAM_ADDR) begin
      target.region = REGION_PROGRAM;
    end else if (a == STATUS_ADDR) begin
      target.region = REGION_STATUS;
    end else if (a == IGNORED_ADDR) begin
      target.region = REGION_IGNORED;
    end else if (a == ID_ADDR) begin
      target.region = REGION_ID;
    end else if (a >= PART_BASE) begin
      target.part = int'(a[14:13]);
      offset      = int'(a[12:0]);
      if (offset < TAP_OFFSET) begin
        target.region = REGION_COEF;
        target.bank   = offset >> 11;
        target.set    = (offset >> 3) & 'hFF;
        target.half   = (offset >> 2) & 1;
      end else if (offset >= TAP_OFFSET && offset < TAP_OFFSET + 4 * FIR_TAPS) begin
        target.region = REGION_TAP;
        target.gate   = 0;
        target.tap    = (offset - TAP_OFFSET) / 4;
      end else if (offset >= TAP_OFFSET + GATE_STRIDE && offset < TAP_OFFSET + GATE_STRIDE + 4 * FIR_TAPS) begin
        target.region = REGION_TAP;
        target.gate   = 1;
        target.tap    = (offset - TAP_OFFSET - GATE_STRIDE) / 4;
      end else if (offset == SETS_OFFSET) begin
        target.region = REGION_SETS;
      end else if (offset == CLIP_OFFSET) begin
        target.region = REGION_CLIP;
      end
    end
    return target;
  endfunction

  // address builders
  function automatic logic [16:0] wave_address(int word, int lane);
    if (word >= 256) return WAVE_HIGH_BASE + 17'(64 * (word - 256) + 4 * lane);
    return 17'(64 * word + 4 * lane);
  endfunction

  function automatic logic [16:0] segment_address(int entry);
    return SEGMENT_BASE + 17'(4 * entry);
  endfunction

  function automatic logic [16:0] ninth_address(int entry);
    return NINTH_BASE + 17'(4 * entry);
  endfunction

  function automatic logic [16:0] coef_address(int part, int bank, int set, int half);
    return PART_BASE + 17'(PART_STRIDE * part + 'h800 * bank + 8 * set + 4 * half);
  endfunction

  function automatic logic [16:0] tap_address(int part, int gate, int tap);
    return PART_BASE + 17'(PART_STRIDE * part + TAP_OFFSET + GATE_STRIDE * gate + 4 * tap);
  endfunction

  function automatic logic [16:0] sets_address(int part);
    return PART_BASE + 17'(PART_STRIDE * part + SETS_OFFSET);
  endfunction

  function automatic logic [16:0] clip_address(int part);
    return PART_BASE + 17'(PART_STRIDE * part + CLIP_OFFSET);
  endfunction

  function automatic logic [31:0] strobe_mask(logic [3:0] strobe);
    return {{8{strobe[3]}}, {8{strobe[2]}}, {8{strobe[1]}}, {8{strobe[0]}}};
  endfunction

  function automatic int floor_div(int value, int divisor);
    return (value >= 0) ? value / divisor : -((-value + divisor - 1) / divisor);
  endfunction

  // --------------------------------------------------------------------------
  // Segment entries and program
  // --------------------------------------------------------------------------

  // START and LENGTH bits 7:0. Their ninth bits go through EXT.
  function automatic logic [31:0] entry_value(int start, int length, int repeats, int set);
    return {8'(set), 8'(repeats), 8'(length), 8'(start)};
  endfunction

  function automatic logic [1:0] ninth_value(int start, int length);
    return {1'(length >> 8), 1'(start >> 8)};
  endfunction

  // words of a segment: LENGTH 0 is 256, and LENGTH[8] adds 256
  function automatic int segment_words(logic [31:0] entry, logic [1:0] ninth);
    return ((entry[15:8] == 8'd0) ? 256 : int'(entry[15:8])) + 256 * int'(ninth[1]);
  endfunction

  function automatic int segment_start(logic [31:0] entry, logic [1:0] ninth);
    return int'(entry[7:0]) + 256 * int'(ninth[0]);
  endfunction

  function automatic logic [31:0] program_value(int first, int last, int loops);
    return {8'd0, 8'(loops), 8'(last), 8'(first)};
  endfunction

  // --------------------------------------------------------------------------
  // Sample arithmetic
  // --------------------------------------------------------------------------

  function automatic logic [15:0] sat16(longint value);
    if (value > 32767) return 16'h7FFF;
    if (value < -32768) return 16'h8000;
    return 16'(value);
  endfunction

  function automatic logic [95:0] word_vector(logic [383:0] word, int sample_time);
    return word[96 * sample_time +: 96];
  endfunction

  function automatic bit clipped(longint value);
    return value > 32767 || value < -32768;
  endfunction

  // gate value x and FIR output y before sat16
  function automatic longint gate_sum(logic [95:0] vector, logic [191:0] set, int gate);
    longint sum;
    longint sample;
    longint coefficient;
    longint offset;

    sum = 0;
    for (int c = 0; c < CHANNELS; c++) begin
      sample      = longint'($signed(vector[12 * c +: 12]));
      coefficient = longint'($signed(set[80 * gate + 10 * c +: 10]));
      sum         = sum + sample * coefficient;
    end
    offset = longint'($signed(set[160 + 16 * gate +: 16]));
    return ((sum + 8) >>> 4) + offset;
  endfunction

  function automatic longint fir_sum(logic [FIR_TAPS-1:0][15:0] history,
                                     logic [FIR_TAPS-1:0][15:0] taps);
    longint sum;

    sum = 0;
    for (int t = 0; t < FIR_TAPS; t++) begin
      sum = sum + longint'($signed(history[t])) * longint'($signed(taps[t]));
    end
    return (sum + 8192) >>> 14;
  endfunction

  function automatic logic [15:0] gate_value(logic [95:0] vector, logic [191:0] set, int gate);
    return sat16(gate_sum(vector, set, gate));
  endfunction

  function automatic logic [15:0] fir_value(logic [FIR_TAPS-1:0][15:0] history,
                                            logic [FIR_TAPS-1:0][15:0] taps);
    return sat16(fir_sum(history, taps));
  endfunction

  typedef logic [FIR_TAPS-1:0][15:0] history_t;

  // --------------------------------------------------------------------------
  // SRAM read captures
  // --------------------------------------------------------------------------

  // The testbench's models of the waveform SRAM macros register each
  // instance and log every read address that the macro takes, with the
  // clk_core edge, while sram_record is set.
  bit    sram_record;
  int    sram_clock_edge;
  string sram_paths [$];
  int    sram_read_edge [$];
  int    sram_read_address [$];
  int    sram_read_instance [$];

  function automatic int sram_register(string path);
    sram_paths.push_back(path);
    return sram_paths.size() - 1;
  endfunction

  function automatic void sram_read(int instance_number, int address);
    if (!sram_record) return;
    sram_read_edge.push_back(sram_clock_edge);
    sram_read_address.push_back(address);
    sram_read_instance.push_back(instance_number);
  endfunction

  // A coefficient SRAM lies inside a partition, at the top level or in the
  // layout netlist alike.
  function automatic bit coefficient_sram(string path);
    for (int i = 0; i + 6 <= path.len(); i++) begin
      if (path.substr(i, i + 5) == "u_part") return 1'b1;
    end
    return 1'b0;
  endfunction

  // --------------------------------------------------------------------------
  // Random numbers
  // --------------------------------------------------------------------------

  class vgm_random;
    int unsigned state;

    function new(int seed);
      state = 32'h9E3779B9 ^ 32'(seed * 7919 + 1);
      if (state == 0) state = 1;
    endfunction

    function int unsigned word();
      state = state ^ (state << 13);
      state = state ^ (state >> 17);
      state = state ^ (state << 5);
      return state;
    endfunction

    function int below(int limit);
      return int'(word() % limit);
    endfunction

    function int range(int low, int high);
      return low + below(high - low + 1);
    endfunction

    function logic [383:0] wave(bit full_scale);
      logic [383:0] value;

      for (int i = 0; i < 32; i++) begin
        if (full_scale) value[12 * i +: 12] = below(2) ? 12'h7FF : 12'h800;
        else value[12 * i +: 12] = 12'(word());
      end
      return value;
    endfunction

    // Channel 7 can be weighted 0, so that its bits can be rewritten in a
    // word that is playing without changing any sample.
    function logic [191:0] set(bit channel7_zero);
      logic [191:0] value;

      for (int g = 0; g < 2; g++) begin
        for (int c = 0; c < CHANNELS; c++) value[80 * g + 10 * c +: 10] = 10'(word());
        if (channel7_zero) value[80 * g + 70 +: 10] = '0;
        value[160 + 16 * g +: 16] = 16'(range(-4096, 4095));
      end
      return value;
    endfunction

    // Locations are drawn one field after another, so that every simulator
    // draws the same sequence.
    function logic [16:0] wave_lane(int first_word, int words);
      int word_index;

      word_index = first_word + below(words);
      return wave_address(word_index, below(12));
    endfunction

    function logic [16:0] coef_word(int first_set, int sets);
      int part;
      int bank;
      int set_index;

      part      = below(4);
      bank      = below(3);
      set_index = first_set + below(sets);
      return coef_address(part, bank, set_index, below(2));
    endfunction

    function logic [16:0] tap_word();
      int part;
      int gate;

      part = below(4);
      gate = below(2);
      return tap_address(part, gate, below(FIR_TAPS));
    endfunction

    function logic [31:0] program_word();
      int first;
      int last;

      first = below(256);
      last  = below(256);
      return program_value(first, last, below(256));
    endfunction

    function logic [3:0] strobe();
      return 4'(range(1, 15));
    endfunction

    function logic [15:0] tap(int index);
      if (index == 0) return 16'(range('h2000, 'h4800));
      return 16'(range(-'h0C00, 'h0C00));
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Scoreboard of memories and registers
  // --------------------------------------------------------------------------

  class vgm_mirror;
    logic [31:0] wave_value    [WAVE_WORDS][12];
    logic [31:0] wave_known    [WAVE_WORDS][12];
    logic [31:0] segment_value [256];
    logic [31:0] segment_known [256];
    logic [1:0]  ninth_value   [256];
    logic [1:0]  ninth_known   [256];
    logic [1:0]  ext_value;
    logic [31:0] coef_value    [4][3][256][2];
    logic [31:0] coef_known    [4][3][256][2];
    logic [15:0] tap_value     [4][2][FIR_TAPS];
    logic        ctrl_arm;
    logic        ctrl_falling;
    logic [23:0] program_reg;
    int          ignored_count;

    function new();
      for (int w = 0; w < WAVE_WORDS; w++) begin
        for (int l = 0; l < 12; l++) begin
          wave_value[w][l] = '0;
          wave_known[w][l] = '0;
        end
      end
      for (int e = 0; e < 256; e++) begin
        segment_value[e] = '0;
        segment_known[e] = '0;
        ninth_value[e]   = '0;
        ninth_known[e]   = '0;
      end
      for (int p = 0; p < 4; p++) begin
        for (int k = 0; k < 3; k++) begin
          for (int s = 0; s < 256; s++) begin
            coef_value[p][k][s][0] = '0;
            coef_value[p][k][s][1] = '0;
            coef_known[p][k][s][0] = '0;
            coef_known[p][k][s][1] = '0;
          end
        end
      end
      core_reset();
    endfunction

    // registers after a core reset, memories kept
    function void core_reset();
      for (int p = 0; p < 4; p++) begin
        for (int g = 0; g < 2; g++) begin
          for (int t = 0; t < FIR_TAPS; t++) tap_value[p][g][t] = (t == 0) ? TAP0_RESET : 16'h0000;
        end
      end
      ctrl_arm      = 1'b0;
      ctrl_falling  = 1'b0;
      program_reg   = '0;
      ignored_count = 0;
      ext_value     = '0;
    endfunction

    // The AXI4-Lite reset clears EXT once the core domain is idle.
    function void axi_reset();
      ext_value = '0;
    endfunction

    // Response of a write. A read-only word drops it with OKAY.
    function bit response_ok(logic [16:0] address, logic [1:0] resp);
      if (decode(address).region == REGION_NONE) return resp == RESP_SLVERR;
      return resp == RESP_OKAY;
    endfunction

    function void write(logic [16:0] address, logic [31:0] data, logic [3:0] strobe);
      target_t     target;
      logic [31:0] mask;

      target = decode(address);
      mask   = strobe_mask(strobe);
      case (target.region)
        REGION_WAVE: begin
          wave_value[target.word][target.lane] = (wave_value[target.word][target.lane] & ~mask) | (data & mask);
          wave_known[target.word][target.lane] = wave_known[target.word][target.lane] | mask;
        end
        REGION_SEGMENT: begin
          segment_value[target.word] = (segment_value[target.word] & ~mask) | (data & mask);
          segment_known[target.word] = segment_known[target.word] | mask;
          if (WIDE) begin
            for (int b = 0; b < 2; b++) begin
              if (strobe[b]) begin
                ninth_value[target.word][b] = ext_value[b];
                ninth_known[target.word][b] = 1'b1;
              end
            end
            ext_value = '0;
          end
        end
        REGION_EXT: begin
          if (strobe[0]) ext_value = data[1:0];
        end
        REGION_COEF: begin
          coef_value[target.part][target.bank][target.set][target.half] =
            (coef_value[target.part][target.bank][target.set][target.half] & ~mask) | (data & mask);
          coef_known[target.part][target.bank][target.set][target.half] =
            coef_known[target.part][target.bank][target.set][target.half] | mask;
        end
        REGION_TAP: begin
          tap_value[target.part][target.gate][target.tap] =
            (tap_value[target.part][target.gate][target.tap] & ~mask[15:0]) | (data[15:0] & mask[15:0]);
        end
        REGION_CTRL: begin
          if (strobe[0]) begin
            ctrl_arm     = data[CTRL_ARM];
            ctrl_falling = data[CTRL_FALLING];
          end
        end
        REGION_PROGRAM: begin
          program_reg = (program_reg & ~mask[23:0]) | (data[23:0] & mask[23:0]);
        end
        REGION_IGNORED: begin
          ignored_count = 0;
        end
        default: ;
      endcase
    endfunction

    // Expected read: value, the bits that are known, and response. STATUS,
    // IGNORED, SETS and CLIP change with playback, so only their unused bits
    // are known here.
    function void expected(input logic [16:0] address, output logic [31:0] value,
                           output logic [31:0] mask, output logic [1:0] resp);
      target_t target;

      target = decode(address);
      value  = '0;
      mask   = '1;
      resp   = RESP_OKAY;
      case (target.region)
        REGION_WAVE: begin
          value = wave_value[target.word][target.lane];
          mask  = wave_known[target.word][target.lane];
        end
        REGION_SEGMENT: begin
          value = segment_value[target.word];
          mask  = segment_known[target.word];
        end
        REGION_COEF: begin
          value = coef_value[target.part][target.bank][target.set][target.half];
          mask  = coef_known[target.part][target.bank][target.set][target.half];
        end
        REGION_TAP:     value = {16'h0000, tap_value[target.part][target.gate][target.tap]};
        REGION_CTRL:    value = 32'({ctrl_falling, 2'b00, ctrl_arm});
        REGION_PROGRAM: value = {8'd0, program_reg};
        REGION_STATUS:  mask  = 32'hFFFF00FE;
        REGION_IGNORED: begin
          value = 32'(ignored_count);
          if (ignored_count < 0) mask = 32'hFFFF0000;
        end
        REGION_ID:      value = ID_VALUE;
        REGION_SIZE:    value = 32'(WAVE_WORDS);
        REGION_EXT:     value = {30'd0, ext_value};
        REGION_NINTH: begin
          value = {30'd0, ninth_value[target.word]};
          mask  = {30'h3FFFFFFF, ninth_known[target.word]};
        end
        REGION_SETS:    mask  = 32'hFFFF0000;
        REGION_CLIP:    mask  = 32'hFFFFFFF0;
        default:        resp  = RESP_SLVERR;
      endcase
    endfunction

    function logic [383:0] word(int index, output bit known);
      logic [383:0] value;

      known = 1'b1;
      for (int l = 0; l < 12; l++) begin
        value[32 * l +: 32] = wave_value[index][l];
        if (wave_known[index][l] != '1) known = 1'b0;
      end
      return value;
    endfunction

    function logic [191:0] set(int part, int index, output bit known);
      logic [191:0] value;

      known = 1'b1;
      for (int k = 0; k < 3; k++) begin
        for (int h = 0; h < 2; h++) begin
          value[64 * k + 32 * h +: 32] = coef_value[part][k][index][h];
          if (coef_known[part][k][index][h] != '1) known = 1'b0;
        end
      end
      return value;
    endfunction

    function history_t taps(int part, int gate);
      history_t value;

      for (int t = 0; t < FIR_TAPS; t++) value[t] = tap_value[part][gate][t];
      return value;
    endfunction
  endclass

  // --------------------------------------------------------------------------
  // Playback model
  // --------------------------------------------------------------------------

  class vgm_model;
    vgm_mirror   mirror;
    logic [31:0] entries [256];
    logic [1:0]  ninths [256];
    int          first;
    int          last;
    int          loops;
    int          entry;
    int          repeats_done;
    int          loops_done;
    bit          done;

    // one tap write in flight
    int          tap_part;
    int          tap_gate;
    int          tap_index;
    logic [15:0] tap_old;
    int          tap_from;
    int          tap_until;
    bit          tap_seen;

    function new(vgm_mirror scoreboard);
      mirror    = scoreboard;
      tap_part  = -1;
      tap_gate  = 0;
      tap_index = 0;
      tap_old   = '0;
      tap_from  = 0;
      tap_until = 0;
      tap_seen  = 1'b0;
      start(24'd0);
    endfunction

    // the table and program as the run starts
    function void start(logic [23:0] program_word);
      first        = int'(program_word[7:0]);
      last         = int'(program_word[15:8]);
      loops        = int'(program_word[23:16]);
      entry        = first;
      repeats_done = 0;
      loops_done   = 0;
      done         = 1'b0;
      for (int e = 0; e < 256; e++) begin
        entries[e] = mirror.segment_value[e];
        ninths[e]  = mirror.ninth_value[e];
      end
    endfunction

    function bit next(output int entry_index, output int start_word, output int length, output int set_index);
      logic [31:0] value;

      if (done) return 1'b0;
      entry_index = entry;
      value       = entries[entry];
      start_word  = segment_start(value, ninths[entry]);
      length      = segment_words(value, ninths[entry]);
      set_index   = int'(value[31:24]);
      if (repeats_done < int'(value[23:16])) begin
        repeats_done = repeats_done + 1;
      end else begin
        repeats_done = 0;
        if (entry == last) begin
          if (loops_done < loops) begin
            loops_done = loops_done + 1;
            entry      = first;
          end else begin
            done = 1'b1;
          end
        end else begin
          entry = (entry + 1) % 256;
        end
      end
      return 1'b1;
    endfunction

    // Eight lines of one word: line 2k+g is sample time k, gate g. The
    // alternative lines use the tap value before the tap write in flight.
    function void predict(input logic [383:0] word, input logic [191:0] active [4],
                          inout history_t history [4][2],
                          output logic [67:0] lines [8], output logic [67:0] alternative [8]);
      logic [15:0] x;
      history_t    taps;
      history_t    taps_old;

      for (int p = 0; p < 4; p++) begin
        for (int g = 0; g < 2; g++) begin
          taps     = mirror.taps(p, g);
          taps_old = taps;
          if (tap_part == p && tap_gate == g) taps_old[tap_index] = tap_old;
          for (int k = 0; k < 4; k++) begin
            x = gate_value(word_vector(word, k), active[p], g);
            history[p][g] = {history[p][g][FIR_TAPS-2:0], x};
            lines[2 * k + g][17 * p +: 17]       = {1'(g), fir_value(history[p][g], taps)};
            alternative[2 * k + g][17 * p +: 17] = {1'(g), fir_value(history[p][g], taps_old)};
          end
        end
      end
    endfunction

    // First line of eight that differs from the outputs seen, or 8.
    function int compare(int first_edge, logic [67:0] seen [8], bit seen_valid [8],
                         logic [67:0] lines [8], logic [67:0] alternative [8]);
      bit          old_allowed;
      bit          new_allowed;
      logic [16:0] got;
      logic [16:0] primary;
      logic [16:0] older;

      for (int i = 0; i < 8; i++) begin
        if (!seen_valid[i]) return i;
        for (int p = 0; p < 4; p++) begin
          got     = seen[i][17 * p +: 17];
          primary = lines[i][17 * p +: 17];
          older   = alternative[i][17 * p +: 17];
          if (tap_part == p && tap_gate == (i % 2)) begin
            old_allowed = first_edge + i <= tap_until && !tap_seen;
            new_allowed = first_edge + i >= tap_from;
            if (new_allowed && got == primary) begin
              if (got != older) tap_seen = 1'b1;
            end else if (!(old_allowed && got == older)) begin
              return i;
            end
          end else if (got != primary) begin
            return i;
          end
        end
      end
      return 8;
    endfunction
  endclass

endpackage
