`timescale 1ns/1ps

// MACRO FAULTS
// A fault is planted in the memory array of a macro's simulation model, never
// in the wrappers or the BIST engine, so that it looks like a defective cell to
// the whole design. The fault sites are part of the macro models in
// tb/sram_fault_model.sv. With the kit's own models the bist_fault test finds
// no site and fails.
package bench_faults;

  typedef enum int {
    NO_FAULT,
    STUCK_AT,
    COUPLING
  } fault_kind_t;

  localparam int MACROS = 16;

  // Macro instances in the order of the memory table and of BIST_FAIL
  localparam string MACRO_NAMES [MACROS] = '{
    "u_enc_line0", "u_enc_line1", "u_enc_line2", "u_enc_line3",
    "u_enc_prec0", "u_enc_prec1", "u_enc_pay0", "u_enc_pay1",
    "u_dec_fetch0", "u_dec_fetch1", "u_dec_coef0", "u_dec_coef1",
    "u_dec_line0", "u_dec_line1", "u_dec_line2", "u_dec_line3"
  };

  fault_kind_t kind = NO_FAULT;
  int          macro = -1;                // index in MACRO_NAMES
  int          victim_address = 0;
  int          victim_bit = 0;
  logic        victim_value = 1'b0;       // stuck value, or the value a coupling event writes
  int          aggressor_address = 0;
  int          aggressor_bit = 0;
  logic [MACROS-1:0] sites_found = '0;
  longint      events = 0;                // cell changes that the fault forced
  logic [MACROS-1:0] output_all_ones = '0; // each macro model's output word is all ones

  function automatic bit name_character(byte character);
    return (character >= "a" && character <= "z") || (character >= "A" && character <= "Z")
        || (character >= "0" && character <= "9") || character == "_";
  endfunction

  // The RTL names a model u_dec_line2.u_sram, and netlists u_dec_line2/u_sram or
  // u_u_dec_line2.u_sram, so a name may end a longer one but not start it.
  function automatic int macro_index(string path);
    for (int m = 0; m < MACROS; m++) begin
      string name;
      int last;
      name = MACRO_NAMES[m];
      for (int i = 0; i + name.len() <= path.len(); i++) begin
        last = i + name.len() - 1;
        if (path.substr(i, last) == name && (last == path.len() - 1 || !name_character(path[last + 1])))
          return m;
      end
    end
    return -1;
  endfunction

endpackage

module bixbyite_wfs_tb;

  // REGISTER MAP
  localparam logic [7:0] REG_CTRL         = 8'h00;
  localparam logic [7:0] REG_COMMIT       = 8'h01;
  localparam logic [7:0] REG_FRAME_WIDTH  = 8'h02;
  localparam logic [7:0] REG_FRAME_HEIGHT = 8'h03;
  localparam logic [7:0] REG_BUDGET       = 8'h04;
  localparam logic [7:0] REG_ENC_BASE     = 8'h05;
  localparam logic [7:0] REG_DEC_BASE     = 8'h06;
  localparam logic [7:0] REG_WIN_X        = 8'h07;
  localparam logic [7:0] REG_WIN_Y        = 8'h08;
  localparam logic [7:0] REG_WIN_WIDTH    = 8'h09;
  localparam logic [7:0] REG_WIN_HEIGHT   = 8'h0A;
  localparam logic [7:0] REG_STATUS       = 8'h10;
  localparam logic [7:0] REG_ENC_FRAMES   = 8'h11;
  localparam logic [7:0] REG_DEC_FRAMES   = 8'h12;
  localparam logic [7:0] REG_ERROR_CLEAR  = 8'h13;
  localparam logic [7:0] REG_BIST         = 8'h18;
  localparam logic [7:0] REG_BIST_FAIL    = 8'h19;
  localparam logic [7:0] REG_ID           = 8'h1F;

  localparam logic [31:0] ID_VALUE        = 32'h4258_5746;
  localparam logic [31:0] HIGHEST_BASE    = 32'hFFEF_2000;
  localparam realtime     RESET_MIN_NS    = 320.0;

  // CASE DATA
  class wfs_case;
    string name;
    int width;
    int height;
    int budget;
    int win_x;
    int win_y;
    int win_width;
    int win_height;
    int slot_count;
    int window_beats;
    int columns;
    int pairs;
    int line_beats;
    logic [39:0] frame[$];
    logic [127:0] slots[$];
    logic [39:0] window[$];
    int level[$];
    int fetch[$];                 // 8n + j in fetch order
    bit lossless;
  endclass

  typedef struct {
    logic [31:0] base;
    int          case_index;
    bit          check_data;
    int          budget;          // above 0: every slot's truncation is judged against it
  } region_t;

  typedef struct packed {
    logic [39:0] data;
    logic        user;
    logic        last;
  } beat_t;

  typedef struct {
    longint      due;
    logic [1:0]  resp;
    bit          frame_end;
  } response_t;

  typedef struct {
    logic [31:0] address;
    bit          error;
    longint      due;             // cycle from which its data may be sent
  } read_burst_t;

  typedef struct {
    int          region;
    int          serial;
  } frame_tag_t;

  wfs_case cases[$];
  region_t regions[$];
  int      enc_allowed[$];
  int      dec_allowed[$];
  logic [127:0] memory [logic [27:0]];

  // DUT PORTS
  real  core_period = 8.695;
  logic core_clk = 1'b0;
  logic reg_clk = 1'b0;
  logic core_rst_n = 1'b1;                // asserted at 1 ns, so that every flop sees the falling edge
  logic reg_rst_n = 1'b1;
  logic test_mode = 1'b0;
  logic scan_en = 1'b0;
  logic [15:0] scan_in = '0;
  wire  [15:0] scan_out;

  logic [39:0] in_tdata = '0;
  logic        in_tvalid = 1'b0;
  wire         in_tready;
  logic        in_tuser = 1'b0;
  logic        in_tlast = 1'b0;

  wire  [39:0] out_tdata;
  wire         out_tvalid;
  logic        out_tready = 1'b0;
  wire         out_tuser;
  wire         out_tlast;

  wire  [31:0]  wr_awaddr;
  wire  [7:0]   wr_awlen;
  wire  [2:0]   wr_awsize;
  wire  [1:0]   wr_awburst;
  wire          wr_awvalid;
  logic         wr_awready = 1'b0;
  wire  [127:0] wr_wdata;
  wire  [15:0]  wr_wstrb;
  wire          wr_wlast;
  wire          wr_wvalid;
  logic         wr_wready = 1'b0;
  logic [1:0]   wr_bresp = 2'b00;
  logic         wr_bvalid = 1'b0;
  wire          wr_bready;

  wire  [31:0]  rd_araddr;
  wire  [7:0]   rd_arlen;
  wire  [2:0]   rd_arsize;
  wire  [1:0]   rd_arburst;
  wire          rd_arvalid;
  logic         rd_arready = 1'b0;
  logic [127:0] rd_rdata = '0;
  logic [1:0]   rd_rresp = 2'b00;
  logic         rd_rlast = 1'b0;
  logic         rd_rvalid = 1'b0;
  wire          rd_rready;

  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  wire         reg_ack;
  wire  [31:0] reg_rdata;

  bixbyite_wfs dut (
    .in_tdata   (in_tdata),
    .in_tvalid  (in_tvalid),
    .in_tready  (in_tready),
    .in_tuser   (in_tuser),
    .in_tlast   (in_tlast),
    .out_tdata  (out_tdata),
    .out_tvalid (out_tvalid),
    .out_tready (out_tready),
    .out_tuser  (out_tuser),
    .out_tlast  (out_tlast),
    .wr_awaddr  (wr_awaddr),
    .wr_awlen   (wr_awlen),
    .wr_awsize  (wr_awsize),
    .wr_awburst (wr_awburst),
    .wr_awvalid (wr_awvalid),
    .wr_awready (wr_awready),
    .wr_wdata   (wr_wdata),
    .wr_wstrb   (wr_wstrb),
    .wr_wlast   (wr_wlast),
    .wr_wvalid  (wr_wvalid),
    .wr_wready  (wr_wready),
    .wr_bresp   (wr_bresp),
    .wr_bvalid  (wr_bvalid),
    .wr_bready  (wr_bready),
    .rd_araddr  (rd_araddr),
    .rd_arlen   (rd_arlen),
    .rd_arsize  (rd_arsize),
    .rd_arburst (rd_arburst),
    .rd_arvalid (rd_arvalid),
    .rd_arready (rd_arready),
    .rd_rdata   (rd_rdata),
    .rd_rresp   (rd_rresp),
    .rd_rlast   (rd_rlast),
    .rd_rvalid  (rd_rvalid),
    .rd_rready  (rd_rready),
    .reg_clk    (reg_clk),
    .reg_rst_n  (reg_rst_n),
    .reg_req    (reg_req),
    .reg_write  (reg_write),
    .reg_addr   (reg_addr),
    .reg_wdata  (reg_wdata),
    .reg_ack    (reg_ack),
    .reg_rdata  (reg_rdata),
    .core_clk   (core_clk),
    .core_rst_n (core_rst_n),
    .test_mode  (test_mode),
    .scan_en    (scan_en),
    .scan_in    (scan_in),
    .scan_out   (scan_out)
  );

  // CLOCKS
  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 8.695;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The register clock starts at an offset that shares no factor with the core period.
  initial begin
    #13.37;
    forever #20.0 reg_clk = ~reg_clk;
  end

  longint cycle = 0;
  always @(posedge core_clk)
    cycle <= cycle + 1;

  // ERRORS AND RANDOM NUMBERS
  int error_count = 0;
  int max_errors = 25;
  longint slots_checked = 0;
  longint beats_checked = 0;
  string test_name = "workload";

  task automatic finish_bench();
    note($sformatf("%0d slot bursts and %0d output beats compared", slots_checked, beats_checked));
    if (slots_checked == 0 || beats_checked == 0)
      fail("no slot burst or no output beat was compared");
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL test %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  function automatic void fail(string message);
    error_count++;
    if (error_count <= max_errors)
      $display("BENCH FAIL %0.1f ns: %s", $realtime, message);
    if (error_count == max_errors) begin
      $display("BENCH FAIL test %s stopped after %0d errors", test_name, error_count);
      $finish;
    end
  endfunction

  function automatic void note(string message);
    $display("note %0.1f ns: %s", $realtime, message);
  endfunction

  logic [31:0] random_state = 32'h1234_5678;

  function automatic int unsigned random_next();
    random_state ^= random_state << 13;
    random_state ^= random_state >> 17;
    random_state ^= random_state << 5;
    return random_state;
  endfunction

  function automatic bit chance(int percent);
    if (percent <= 0)
      return 1'b0;
    return (random_next() % 100) < percent;
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'(random_next() % (high - low + 1));
  endfunction

  // CASE LOADING
  logic [31:0]  load_words [0:15];
  logic [39:0]  load_beats [0:16383];
  logic [127:0] load_slots [0:8191];
  logic [31:0]  load_levels [0:1023];

  function automatic int count_lines(string path);
    int fd;
    int lines;
    string text;
    fd = $fopen(path, "r");
    if (fd == 0)
      return -1;
    lines = 0;
    while ($fgets(text, fd) > 0) begin
      if (text.len() >= 2 && text.substr(0, 1) == "//")
        continue;
      for (int i = 0; i < text.len(); i++) begin
        if (text[i] != " " && text[i] != "\n" && text[i] != "\r" && text[i] != "\t") begin
          lines++;
          break;
        end
      end
    end
    $fclose(fd);
    return lines;
  endfunction

  function automatic bit check_file(string path, int expected, string what);
    int lines;
    lines = count_lines(path);
    if (lines < 0) begin
      fail($sformatf("test data %s is missing", path));
      return 1'b0;
    end
    if (expected >= 0 && lines != expected) begin
      fail($sformatf("test data %s has %0d lines, %s needs %0d", path, lines, what, expected));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  // Fetch list, pair by pair and column by column
  function automatic void fill_fetch(wfs_case c);
    int first_column;
    int last_column;
    int first_pair;
    int last_pair;
    c.fetch.delete();
    first_column = c.win_x / 256;
    last_column = (c.win_x + c.win_width - 1) / 256;
    first_pair = c.win_y / 2 - 1;
    if (first_pair < 0)
      first_pair = 0;
    last_pair = (c.win_y + c.win_height - 1) / 2 + 1;
    if (last_pair > c.pairs - 1)
      last_pair = c.pairs - 1;
    for (int n = first_pair; n <= last_pair; n++)
      for (int j = first_column; j <= last_column; j++)
        c.fetch.push_back(8 * n + j);
  endfunction

  // A lossless case gives back its input, so its slots serve any window and
  // the window's beats are taken from the frame.
  function automatic int window_case(int base_index, int x, int y, int w, int h);
    wfs_case b;
    wfs_case c;
    b = cases[base_index];
    if (!b.lossless) begin
      fail($sformatf("case %s is lossy, so it has no window of its own", b.name));
      return -1;
    end
    c = new;
    c.name = $sformatf("%s_window_%0d_%0d_%0dx%0d", b.name, x, y, w, h);
    c.width = b.width;
    c.height = b.height;
    c.budget = b.budget;
    c.slot_count = b.slot_count;
    c.columns = b.columns;
    c.pairs = b.pairs;
    c.line_beats = b.line_beats;
    c.frame = b.frame;
    c.slots = b.slots;
    c.level = b.level;
    c.lossless = 1'b1;
    c.win_x = x;
    c.win_y = y;
    c.win_width = w;
    c.win_height = h;
    c.window_beats = w / 2 * h;
    for (int line = 0; line < h; line++)
      for (int position = 0; position < w / 2; position++)
        c.window.push_back(c.frame[(y + line) * c.line_beats + x / 2 + position]);
    fill_fetch(c);
    cases.push_back(c);
    note($sformatf("case %s: %0d fetched, %0d window beats", c.name, c.fetch.size(), c.window_beats));
    return cases.size() - 1;
  endfunction

  // Returns the index in cases[], or -1 after reporting why the case is unusable.
  function automatic int load_case(string name);
    wfs_case c;
    string stem;
    stem = {"tests/cases/", name};
    for (int i = 0; i < cases.size(); i++)
      if (cases[i].name == name)
        return i;
    c = new;
    c.name = name;

    if (!check_file({stem, ".cfg.hex"}, 9, "the case configuration"))
      return -1;
    $readmemh({stem, ".cfg.hex"}, load_words, 0, 8);
    c.width = int'(load_words[0]);
    c.height = int'(load_words[1]);
    c.budget = int'(load_words[2]);
    c.win_x = int'(load_words[3]);
    c.win_y = int'(load_words[4]);
    c.win_width = int'(load_words[5]);
    c.win_height = int'(load_words[6]);
    c.slot_count = int'(load_words[7]);
    c.window_beats = int'(load_words[8]);
    c.line_beats = c.width / 2;
    c.columns = (c.width + 255) / 256;
    c.pairs = c.height / 2;
    if (c.width < 256 || c.width > 1920 || c.width % 128 != 0 || c.height < 4 || c.height > 1080 || c.height % 2 != 0) begin
      fail($sformatf("case %s: frame %0dx%0d is outside the specification", name, c.width, c.height));
      return -1;
    end
    if (c.slot_count != c.pairs * c.columns) begin
      fail($sformatf("case %s: %0d slots listed, frame has %0d", name, c.slot_count, c.pairs * c.columns));
      return -1;
    end
    if (c.window_beats != c.win_width / 2 * c.win_height) begin
      fail($sformatf("case %s: %0d window beats listed, window has %0d", name, c.window_beats, c.win_width / 2 * c.win_height));
      return -1;
    end
    if (c.line_beats * c.height > 16384 || c.slot_count * 16 > 8192 || c.window_beats > 16384 || c.slot_count > 1024) begin
      fail($sformatf("case %s is larger than the testbench buffers", name));
      return -1;
    end

    if (!check_file({stem, ".frame.hex"}, c.line_beats * c.height, "the frame"))
      return -1;
    if (!check_file({stem, ".slots.hex"}, c.slot_count * 16, "the slot image"))
      return -1;
    if (!check_file({stem, ".window.hex"}, c.window_beats, "the window"))
      return -1;
    if (!check_file({stem, ".t.hex"}, c.slot_count, "the truncation list"))
      return -1;

    $readmemh({stem, ".frame.hex"}, load_beats, 0, c.line_beats * c.height - 1);
    for (int i = 0; i < c.line_beats * c.height; i++)
      c.frame.push_back(load_beats[i]);
    $readmemh({stem, ".slots.hex"}, load_slots, 0, c.slot_count * 16 - 1);
    for (int i = 0; i < c.slot_count * 16; i++)
      c.slots.push_back(load_slots[i]);
    $readmemh({stem, ".window.hex"}, load_beats, 0, c.window_beats - 1);
    for (int i = 0; i < c.window_beats; i++)
      c.window.push_back(load_beats[i]);
    $readmemh({stem, ".t.hex"}, load_levels, 0, c.slot_count - 1);
    c.lossless = 1'b1;
    for (int i = 0; i < c.slot_count; i++) begin
      c.level.push_back(int'(load_levels[i]));
      if (load_levels[i] != 0)
        c.lossless = 1'b0;
      if (c.slots[i * 16][7:0] != load_levels[i][7:0])
        fail($sformatf("case %s: slot %0d header 0x%02h does not match truncation %0d", name, i, c.slots[i * 16][7:0], load_levels[i]));
    end

    // Lossless slots must give back the input inside the window.
    if (c.lossless) begin
      for (int i = 0; i < c.window_beats; i++) begin
        int line;
        int position;
        line = i / (c.win_width / 2);
        position = i % (c.win_width / 2);
        if (c.window[i] != c.frame[(c.win_y + line) * c.line_beats + c.win_x / 2 + position]) begin
          fail($sformatf("case %s: lossless window beat %0d differs from the frame", name, i));
          break;
        end
      end
    end

    fill_fetch(c);
    cases.push_back(c);
    note($sformatf("case %s: %0dx%0d, budget %0d, window %0d,%0d %0dx%0d, %0d slots, %0d fetched, %0d window beats, %s",
                   name, c.width, c.height, c.budget, c.win_x, c.win_y, c.win_width, c.win_height,
                   c.slot_count, c.fetch.size(), c.window_beats, c.lossless ? "lossless" : "lossy"));
    return cases.size() - 1;
  endfunction

  function automatic int add_region(logic [31:0] base, int case_index, bit check_data);
    region_t r;
    r.base = base;
    r.case_index = case_index;
    r.check_data = check_data;
    r.budget = 0;
    regions.push_back(r);
    return regions.size() - 1;
  endfunction

  // SLOT COST
  function automatic int slot_groups(wfs_case c, int slot);
    if (slot % c.columns == c.columns - 1 && c.width % 256 != 0)
      return 128;
    return 256;
  endfunction

  function automatic int precinct_cost(int gcli[$], int level);
    int cost;
    cost = 8;
    foreach (gcli[g])
      cost += (gcli[g] <= level) ? 4 : 8 + 4 * (gcli[g] - level);
    return cost;
  endfunction

  // Reads the header and every group's bit-plane count from a slot, and
  // returns the bit position after the last group, or -1 on an overrun.
  function automatic int parse_slot(logic [127:0] beats[$], int groups, output int level, output int gcli[$]);
    int position;
    int value;
    gcli.delete();
    level = int'(beats[0][3:0]);
    position = 8;
    for (int g = 0; g < groups; g++) begin
      if (position + 4 > 2048)
        return -1;
      value = 0;
      for (int b = 0; b < 4; b++)
        value |= int'(beats[(position + b) / 128][(position + b) % 128]) << b;
      gcli.push_back(value);
      position += 4;
      if (value > level)
        position += 4 + 4 * (value - level);
      if (position > 2048)
        return -1;
    end
    return position;
  endfunction

  // The encoder must pick the smallest truncation whose cost fits the budget,
  // and leave the rest of the slot zero.
  function automatic void check_slot_choice(logic [127:0] beats[$], int groups, int budget, string what);
    int level;
    int gcli[$];
    int end_position;
    end_position = parse_slot(beats, groups, level, gcli);
    if (end_position < 0) begin
      fail($sformatf("%s: groups run past bit 2047", what));
      return;
    end
    if (beats[0][7:4] != 4'h0)
      fail($sformatf("%s: header bits 7:4 are 0x%0h", what, beats[0][7:4]));
    if (end_position != precinct_cost(gcli, level))
      fail($sformatf("%s: groups end at bit %0d, the cost at truncation %0d is %0d", what, end_position, level, precinct_cost(gcli, level)));
    for (int k = end_position; k < 2048; k++)
      if (beats[k / 128][k % 128] !== 1'b0) begin
        fail($sformatf("%s: bit %0d after the last group is not zero", what, k));
        break;
      end
    if (precinct_cost(gcli, level) > budget)
      fail($sformatf("%s: truncation %0d costs %0d bits, over the budget of %0d", what, level, precinct_cost(gcli, level), budget));
    if (level > 0 && precinct_cost(gcli, level - 1) <= budget)
      fail($sformatf("%s: truncation %0d chosen, but %0d costs %0d bits and fits the budget of %0d",
                     what, level, level - 1, precinct_cost(gcli, level - 1), budget));
  endfunction

  // Slot index of an address inside a region, -1 outside
  function automatic int region_slot(int region, logic [31:0] address);
    logic [31:0] offset;
    int index;
    int pair;
    int column;
    wfs_case c;
    c = cases[regions[region].case_index];
    offset = address - regions[region].base;
    if (offset[7:0] != 8'h00)
      return -1;
    if (offset[31:8] >= 24'd8192)
      return -1;
    index = int'(offset[31:8]);
    pair = index / 8;
    column = index % 8;
    if (pair >= c.pairs || column >= c.columns)
      return -1;
    return pair * c.columns + column;
  endfunction

  function automatic void preload_region(int region);
    wfs_case c;
    logic [31:0] address;
    c = cases[regions[region].case_index];
    for (int k = 0; k < c.slot_count; k++) begin
      address = regions[region].base + 32'((8 * (k / c.columns) + k % c.columns) * 256);
      for (int b = 0; b < 16; b++)
        memory[address[31:4] + 28'(b)] = c.slots[k * 16 + b];
    end
  endfunction

  // PORT POLICIES
  int source_mode = 0;              // 0 full rate, 1 random gaps, 2 display timing
  int source_gap_percent = 0;
  bit source_hold = 1'b0;
  int sink_mode = 0;                // 0 always ready, 1 random stalls, 2 display timing
  int sink_stall_percent = 0;
  bit sink_hold = 1'b0;
  int awready_stall_percent = 0;
  int wready_stall_percent = 0;
  int bvalid_delay_max = 0;
  int arready_stall_percent = 0;
  int rvalid_gap_percent = 0;
  int read_latency = 1;                 // cycles from an address handshake to its first data handshake
  bit inject_bresp_error = 1'b0;
  bit inject_rresp_error = 1'b0;
  bit bresp_hold_frame_end = 1'b0;      // hold the response to a frame's last slot
  bit write_hold = 1'b0;                // wr_awready and wr_wready held low
  bit write_data_early = 1'b0;          // wr_wready also while an address can be taken, so a first beat passes with its address

  // Line timing of CEA-861 1080p60: 2,200 beat times in 3,407 core cycles, 960 of 1,100 active.
  localparam int TIMING_STEP = 2200;
  localparam int TIMING_CYCLE = 3407;
  localparam int TIMING_LINE = 1100;

  // INPUT STREAM SOURCE
  beat_t  source_queue[$];
  longint source_pushed = 0;
  longint source_popped = 0;
  longint source_accepted = 0;
  longint source_available = 0;
  int     source_phase = 0;
  int     source_slot = 0;
  int     source_line = 0;
  int     source_active_beats = 960;
  int     source_active_lines = 6;
  int     source_blank_lines = 3;
  longint source_max_backlog = 0;
  int     source_max_backlog_line = 0;
  localparam int SOURCE_BACKLOG_LIMIT = 1024;  // beats the source absorbs at 1080p60

  // Framing faults keep every beat at its counted position.
  localparam int FAULT_NONE = 0;
  localparam int FAULT_ALL = 1;            // early and missing in_tlast on line 1, in_tuser on line 2
  localparam int FAULT_USER = 2;           // in_tuser on the last beat of line 2 alone
  localparam int FAULT_LAST = 3;           // in_tlast one beat early on the last line alone

  function automatic void push_frame(int case_index, int faults);
    wfs_case c;
    beat_t b;
    c = cases[case_index];
    for (int i = 0; i < c.frame.size(); i++) begin
      b.data = c.frame[i];
      b.user = (i == 0);
      b.last = (i % c.line_beats == c.line_beats - 1);
      case (faults)
        FAULT_ALL: begin
          if (i == c.line_beats + 5)
            b.last = 1'b1;
          if (i == 2 * c.line_beats - 1)
            b.last = 1'b0;
          if (i == 2 * c.line_beats + 3)
            b.user = 1'b1;
        end
        FAULT_USER: begin
          if (i == 3 * c.line_beats - 1)
            b.user = 1'b1;
        end
        FAULT_LAST: begin
          if (i == c.frame.size() - 2)
            b.last = 1'b1;
          if (i == c.frame.size() - 1)
            b.last = 1'b0;
        end
        default: ;
      endcase
      source_queue.push_back(b);
      source_pushed++;
    end
  endfunction

  function automatic void flush_source();
    source_pushed -= source_queue.size();
    source_queue.delete();
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      in_tvalid <= 1'b0;
    end else begin
      bit slot_free;
      bit pace;
      beat_t b;
      longint accepted;
      accepted = source_accepted;
      if (in_tvalid && in_tready)
        accepted++;
      source_accepted <= accepted;

      if (source_mode == 2) begin
        source_phase += TIMING_STEP;
        if (source_phase >= TIMING_CYCLE) begin
          source_phase -= TIMING_CYCLE;
          if (source_slot < source_active_beats && source_line < source_active_lines && source_available < source_pushed)
            source_available++;
          source_slot++;
          if (source_slot == TIMING_LINE) begin
            source_slot = 0;
            source_line++;
            if (source_line == source_active_lines + source_blank_lines)
              source_line = 0;
          end
        end
        if (source_available - accepted > source_max_backlog) begin
          source_max_backlog = source_available - accepted;
          source_max_backlog_line = source_line;
        end
      end

      slot_free = !in_tvalid || in_tready;
      case (source_mode)
        1: pace = !chance(source_gap_percent);
        2: pace = source_popped < source_available;
        default: pace = 1'b1;
      endcase
      if (slot_free) begin
        if (source_queue.size() > 0 && !source_hold && pace) begin
          b = source_queue.pop_front();
          source_popped++;
          in_tdata <= b.data;
          in_tuser <= b.user;
          in_tlast <= b.last;
          in_tvalid <= 1'b1;
        end else begin
          in_tvalid <= 1'b0;
        end
      end
    end
  end

  // OUTPUT STREAM SINK
  // Display line 0 of the window is due display_lead cycles after the decoder's
  // frame start, which the ports show first as the frame's first read address.
  localparam int DISPLAY_LEAD = 2048;     // the lead that the reference model notes propose

  int     display_frame = 0;              // decoder frame, counted from the first, that the display shows
  int     display_lead = DISPLAY_LEAD;
  longint display_origin = -1;            // cycle in which beat 0 is due
  bit     display_started = 1'b0;
  int     display_phase = 0;
  int     display_slot = 0;
  int     display_line = 0;
  int     display_active_beats = 960;
  int     display_lines = 6;
  longint display_demand = 0;
  longint display_taken = 0;
  longint display_max_lag = 0;
  int     display_max_lag_line = 0;
  longint display_due[$];                 // cycle in which each owed beat was asked for
  longint display_max_late = 0;           // cycles from a beat's due cycle to its handshake
  bit     display_done = 1'b0;

  // Display frames still to show, each with its own lead and read latency, and the results of those shown
  int     display_plan_lead[$];
  int     display_plan_latency[$];
  int     display_shown_lead[$];
  int     display_shown_latency[$];
  longint display_shown_lag[$];
  int     display_shown_lag_line[$];
  longint display_shown_late[$];

  // The read latency changes only between decoder frames, since the next
  // frame's first read address cannot come before the last beat of this one.
  function automatic void display_next_frame(int frame);
    display_frame = frame;
    display_lead = display_plan_lead.pop_front();
    read_latency = display_plan_latency.pop_front();
    display_origin = -1;
    display_started = 1'b0;
    display_phase = 0;
    display_slot = 0;
    display_line = 0;
    display_demand = 0;
    display_taken = 0;
    display_max_lag = 0;
    display_max_lag_line = 0;
    display_due.delete();
    display_max_late = 0;
  endfunction

  // Holding the last beat of every window, for the end-of-frame checks
  bit     sink_stop_last = 1'b0;
  int     sink_window_beats = 1;
  int     sink_window_count = 0;
  bit     sink_stopped;

  always @(posedge core_clk) begin
    bit next_slot;
    if (!core_rst_n) begin
      sink_window_count = 0;
    end else if (out_tvalid && out_tready) begin
      sink_window_count++;
      if (sink_window_count == sink_window_beats)
        sink_window_count = 0;
    end
    sink_stopped = sink_stop_last && sink_window_count == sink_window_beats - 1;
    case (sink_mode)
      1: out_tready <= !sink_hold && !sink_stopped && !chance(sink_stall_percent);
      2: begin
        if (display_started && display_line < display_lines) begin
          display_phase += TIMING_STEP;
          if (display_phase >= TIMING_CYCLE) begin
            display_phase -= TIMING_CYCLE;
            if (display_slot < display_active_beats) begin
              display_demand++;
              display_due.push_back(cycle);
            end
            display_slot++;
            if (display_slot == TIMING_LINE) begin
              display_slot = 0;
              display_line++;
            end
          end
        end
        if (out_tvalid && out_tready && display_started) begin
          display_taken++;
          if (display_due.size() > 0) begin
            if (cycle - display_due[0] > display_max_late)
              display_max_late = cycle - display_due[0];
            void'(display_due.pop_front());
          end
        end
        if (display_demand - display_taken > display_max_lag) begin
          display_max_lag = display_demand - display_taken;
          display_max_lag_line = display_line;
        end
        if (display_origin < 0 && dec_frame_first_cycle.size() > display_frame)
          display_origin = dec_frame_first_cycle[display_frame] + display_lead;
        if (!display_started && display_origin >= 0 && cycle + 1 >= display_origin) begin
          display_started = 1'b1;
          display_phase = TIMING_CYCLE - TIMING_STEP;
        end
        next_slot = display_started && display_line < display_lines && display_slot < display_active_beats
                    && display_phase + TIMING_STEP >= TIMING_CYCLE;
        out_tready <= display_demand + longint'(next_slot) > display_taken;
        // A frame ends with its last beat, before the horizontal blanking of
        // its last line, so that the next read latency applies from the next
        // frame's first read address.
        if (display_started && display_taken >= longint'(display_active_beats) * display_lines) begin
          display_shown_lead.push_back(display_lead);
          display_shown_latency.push_back(read_latency);
          display_shown_lag.push_back(display_max_lag);
          display_shown_lag_line.push_back(display_max_lag_line);
          display_shown_late.push_back(display_max_late);
          if (display_plan_lead.size() > 0) begin
            display_next_frame(display_frame + 1);
          end else begin
            display_done = 1'b1;
            sink_mode = 0;
          end
        end
      end
      default: out_tready <= !sink_hold && !sink_stopped;
    endcase
  end

  // OUTPUT STREAM CHECK
  frame_tag_t dec_frame_queue[$];
  int     out_region = -1;
  int     out_serial = -1;
  int     out_beat = 0;
  longint dec_frames_total = 0;
  longint dec_frames_since_reset = 0;
  int     dec_done_log[$];
  bit     unchecked_serial [int];
  bit     out_pending = 1'b0;
  logic [41:0] out_last = '0;

  function automatic string pixels(logic [39:0] data);
    return $sformatf("Cb %0d Y0 %0d Cr %0d Y1 %0d", data[9:0], data[19:10], data[29:20], data[39:30]);
  endfunction

  function automatic void check_output_beat();
    wfs_case c;
    frame_tag_t tag;
    int line;
    int position;
    int beats_per_line;
    if (out_beat == 0) begin
      if (dec_frame_queue.size() == 0) begin
        fail($sformatf("out: beat with no decoder frame fetched (out_tuser %0b)", out_tuser));
        return;
      end
      tag = dec_frame_queue.pop_front();
      out_region = tag.region;
      out_serial = tag.serial;
    end
    if (out_region < 0)
      return;
    c = cases[regions[out_region].case_index];
    beats_per_line = c.win_width / 2;
    line = out_beat / beats_per_line;
    position = out_beat % beats_per_line;
    if (out_tuser != (out_beat == 0))
      fail($sformatf("out: case %s line %0d beat %0d has out_tuser %0b", c.name, line, position, out_tuser));
    if (out_tlast != (position == beats_per_line - 1))
      fail($sformatf("out: case %s line %0d beat %0d has out_tlast %0b", c.name, line, position, out_tlast));
    if (regions[out_region].check_data && !unchecked_serial.exists(out_serial))
      beats_checked++;
    if (regions[out_region].check_data && !unchecked_serial.exists(out_serial) && out_tdata !== c.window[out_beat])
      fail($sformatf("out: case %s frame %0d window line %0d beat %0d: expected %s, seen %s",
                     c.name, dec_frames_total, line, position, pixels(c.window[out_beat]), pixels(out_tdata)));
    out_beat++;
    if (out_beat == c.window_beats) begin
      out_beat = 0;
      dec_frames_total++;
      dec_frames_since_reset++;
      dec_done_log.push_back(out_region);
    end
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      out_pending <= 1'b0;
      dec_frame_queue.delete();
      out_beat = 0;
      out_region = -1;
      dec_frames_since_reset = 0;
    end else begin
      if (out_pending) begin
        if (!out_tvalid)
          fail("out: out_tvalid withdrawn before out_tready");
        else if ({out_tdata, out_tuser, out_tlast} !== out_last)
          fail("out: out_tdata, out_tuser or out_tlast changed while stalled");
      end
      if (out_tvalid && out_tready)
        check_output_beat();
      out_pending <= out_tvalid && !out_tready;
      out_last <= {out_tdata, out_tuser, out_tlast};
    end
  end

  // AXI WRITE SLAVE
  logic [31:0]  aw_queue[$];
  logic [127:0] w_beats[$];
  response_t    b_queue[$];
  longint aw_accepted = 0;
  longint w_bursts = 0;
  longint b_sent = 0;
  bit     aw_pending = 1'b0;
  logic [44:0]  aw_last = '0;
  bit     w_pending = 1'b0;
  logic [144:0] w_last = '0;

  int     enc_frame_region = -1;
  int     enc_frame_slots = 0;
  bit     enc_frame_seen [int];
  longint enc_frames_total = 0;
  longint enc_frames_since_reset = 0;
  int     enc_done_log[$];

  function automatic void complete_write_burst(logic [31:0] address);
    int region;
    int slot;
    wfs_case c;
    int bad_beat;
    region = -1;
    slot = -1;
    for (int b = 0; b < 16; b++)
      memory[address[31:4] + 28'(b)] = w_beats[b];
    foreach (enc_allowed[i]) begin
      slot = region_slot(enc_allowed[i], address);
      if (slot >= 0) begin
        region = enc_allowed[i];
        break;
      end
    end
    if (region < 0) begin
      fail($sformatf("wr: burst to 0x%08h lies in no slot that the encoder may write now", address));
      return;
    end
    c = cases[regions[region].case_index];
    if (enc_frame_slots > 0 && region != enc_frame_region)
      fail($sformatf("wr: encoder frame moved from base 0x%08h to 0x%08h after %0d of %0d slots",
                     regions[enc_frame_region].base, regions[region].base, enc_frame_slots, c.slot_count));
    enc_frame_region = region;
    if (enc_frame_seen.exists(slot))
      fail($sformatf("wr: case %s slot pair %0d column %0d written twice in one frame", c.name, slot / c.columns, slot % c.columns));
    enc_frame_seen[slot] = 1'b1;

    if (regions[region].check_data) begin
      slots_checked++;
      bad_beat = -1;
      for (int b = 0; b < 16; b++)
        if (w_beats[b] !== c.slots[slot * 16 + b]) begin
          bad_beat = b;
          break;
        end
      if (bad_beat >= 0)
        fail($sformatf("wr: case %s slot pair %0d column %0d at 0x%08h, beat %0d: expected %032h, seen %032h (truncation expected %0d, header seen %0d)",
                       c.name, slot / c.columns, slot % c.columns, address, bad_beat,
                       c.slots[slot * 16 + bad_beat], w_beats[bad_beat], c.level[slot], w_beats[0][7:0]));
    end

    if (regions[region].budget > 0)
      check_slot_choice(w_beats, slot_groups(c, slot), regions[region].budget,
                        $sformatf("wr: case %s slot pair %0d column %0d at budget %0d", c.name, slot / c.columns, slot % c.columns, regions[region].budget));

    enc_frame_slots++;
    if (enc_frame_slots == c.slot_count) begin
      enc_frames_total++;
      enc_frames_since_reset++;
      enc_done_log.push_back(region);
      enc_frame_slots = 0;
      enc_frame_seen.delete();
    end
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      wr_awready <= 1'b0;
      wr_wready <= 1'b0;
      wr_bvalid <= 1'b0;
      aw_queue.delete();
      w_beats.delete();
      b_queue.delete();
      aw_pending <= 1'b0;
      w_pending <= 1'b0;
      aw_accepted = 0;
      w_bursts = 0;
      enc_frame_slots = 0;
      enc_frame_seen.delete();
      enc_frames_since_reset = 0;
    end else begin
      bit bvalid_next;
      bit awready_next;
      response_t response;

      // Handshake stability
      if (aw_pending) begin
        if (!wr_awvalid)
          fail("wr: wr_awvalid withdrawn before wr_awready");
        else if ({wr_awaddr, wr_awlen, wr_awsize, wr_awburst} !== aw_last)
          fail("wr: address channel changed while stalled");
      end
      if (w_pending) begin
        if (!wr_wvalid)
          fail("wr: wr_wvalid withdrawn before wr_wready");
        else if ({wr_wdata, wr_wstrb, wr_wlast} !== w_last)
          fail("wr: data channel changed while stalled");
      end
      aw_pending <= wr_awvalid && !wr_awready;
      aw_last <= {wr_awaddr, wr_awlen, wr_awsize, wr_awburst};
      w_pending <= wr_wvalid && !wr_wready;
      w_last <= {wr_wdata, wr_wstrb, wr_wlast};

      if (wr_wvalid && w_bursts >= aw_accepted + longint'(wr_awvalid))
        fail("wr: wr_wvalid before the burst's address was presented");

      // Address channel
      if (wr_awvalid && wr_awready) begin
        if (wr_awlen != 8'd15 || wr_awsize != 3'd4 || wr_awburst != 2'b01)
          fail($sformatf("wr: burst at 0x%08h has AWLEN %0d AWSIZE %0d AWBURST %0d", wr_awaddr, wr_awlen, wr_awsize, wr_awburst));
        if (wr_awaddr[7:0] != 8'h00)
          fail($sformatf("wr: burst address 0x%08h is not 256-byte aligned", wr_awaddr));
        aw_queue.push_back(wr_awaddr);
        aw_accepted++;
      end

      // Data channel
      if (wr_wvalid && wr_wready) begin
        if (aw_queue.size() == 0) begin
          fail("wr: data beat with no address accepted");
        end else begin
          if (wr_wstrb != 16'hFFFF)
            fail($sformatf("wr: burst at 0x%08h beat %0d has WSTRB 0x%04h", aw_queue[0], w_beats.size(), wr_wstrb));
          w_beats.push_back(wr_wdata);
          if (wr_wlast != (w_beats.size() == 16))
            fail($sformatf("wr: burst at 0x%08h beat %0d has WLAST %0b", aw_queue[0], w_beats.size() - 1, wr_wlast));
          if (w_beats.size() == 16) begin
            complete_write_burst(aw_queue.pop_front());
            w_beats.delete();
            w_bursts++;
            response.due = cycle + longint'(random_range(0, bvalid_delay_max));
            response.resp = inject_bresp_error ? 2'b10 : 2'b00;
            response.frame_end = enc_frame_slots == 0;
            inject_bresp_error = 1'b0;
            b_queue.push_back(response);
          end
        end
      end

      // Response channel
      bvalid_next = wr_bvalid;
      if (wr_bvalid && wr_bready) begin
        bvalid_next = 1'b0;
        b_sent++;
      end
      if (!bvalid_next && b_queue.size() > 0 && b_queue[0].due <= cycle && !(b_queue[0].frame_end && bresp_hold_frame_end)) begin
        response = b_queue.pop_front();
        wr_bresp <= response.resp;
        bvalid_next = 1'b1;
      end
      wr_bvalid <= bvalid_next;

      awready_next = !write_hold && aw_queue.size() < 4 && !chance(awready_stall_percent);
      wr_awready <= awready_next;
      wr_wready <= !write_hold && (aw_queue.size() > 0 || (write_data_early && awready_next)) && !chance(wready_stall_percent);
    end
  end

  // AXI READ SLAVE
  read_burst_t ar_queue[$];
  int     r_next = 0;
  bit     ar_pending = 1'b0;
  logic [44:0] ar_last = '0;
  int     rd_frame_region = -1;
  int     rd_position = 0;
  int     rd_serial = 0;
  longint dec_frames_started = 0;
  longint dec_frame_first_cycle[$];       // first cycle of each frame's first read address
  longint ar_valid_since = 0;

  function automatic void check_read_address(logic [31:0] address, bit error);
    wfs_case c;
    logic [31:0] expected;
    int entry;
    frame_tag_t tag;
    if (rd_position == 0) begin
      rd_frame_region = -1;
      foreach (dec_allowed[i]) begin
        c = cases[regions[dec_allowed[i]].case_index];
        if (address == regions[dec_allowed[i]].base + 32'(c.fetch[0] * 256)) begin
          rd_frame_region = dec_allowed[i];
          break;
        end
      end
      if (rd_frame_region < 0) begin
        fail($sformatf("rd: burst at 0x%08h starts no decoder frame that the configuration allows", address));
        return;
      end
      // A decoder frame ends only after its last beat has been sent.
      if (dec_frame_queue.size() > 0 || out_beat > 0)
        fail($sformatf("rd: burst at 0x%08h starts a decoder frame while an earlier frame has beats to send (at beat %0d, %0d frames waiting)",
                       address, out_beat, dec_frame_queue.size()));
      rd_serial++;
      tag.region = rd_frame_region;
      tag.serial = rd_serial;
      dec_frame_queue.push_back(tag);
      dec_frames_started++;
      dec_frame_first_cycle.push_back(ar_valid_since);
    end
    if (rd_frame_region < 0)
      return;
    if (error)
      unchecked_serial[rd_serial] = 1'b1;
    c = cases[regions[rd_frame_region].case_index];
    entry = c.fetch[rd_position];
    expected = regions[rd_frame_region].base + 32'(entry * 256);
    if (address != expected)
      fail($sformatf("rd: case %s fetch %0d of %0d: expected 0x%08h (pair %0d column %0d), seen 0x%08h",
                     c.name, rd_position, c.fetch.size(), expected, entry / 8, entry % 8, address));
    rd_position++;
    if (rd_position == c.fetch.size())
      rd_position = 0;
  endfunction

  function automatic logic [127:0] memory_read(logic [31:0] address);
    if (!memory.exists(address[31:4])) begin
      fail($sformatf("rd: read of 0x%08h, which holds no slot", address));
      return {4{32'hDEAD_BEEF}};
    end
    return memory[address[31:4]];
  endfunction

  always @(posedge core_clk or negedge core_rst_n) begin
    if (!core_rst_n) begin
      rd_arready <= 1'b0;
      rd_rvalid <= 1'b0;
      ar_queue.delete();
      r_next = 0;
      ar_pending <= 1'b0;
      rd_position = 0;
      rd_frame_region = -1;
    end else begin
      read_burst_t burst;
      logic [31:0] address;

      if (ar_pending) begin
        if (!rd_arvalid)
          fail("rd: rd_arvalid withdrawn before rd_arready");
        else if ({rd_araddr, rd_arlen, rd_arsize, rd_arburst} !== ar_last)
          fail("rd: address channel changed while stalled");
      end
      if (rd_arvalid && !ar_pending)
        ar_valid_since = cycle;
      ar_pending <= rd_arvalid && !rd_arready;
      ar_last <= {rd_araddr, rd_arlen, rd_arsize, rd_arburst};

      if (rd_arvalid && rd_arready) begin
        if (rd_arlen != 8'd15 || rd_arsize != 3'd4 || rd_arburst != 2'b01)
          fail($sformatf("rd: burst at 0x%08h has ARLEN %0d ARSIZE %0d ARBURST %0d", rd_araddr, rd_arlen, rd_arsize, rd_arburst));
        if (rd_araddr[7:0] != 8'h00)
          fail($sformatf("rd: burst address 0x%08h is not 256-byte aligned", rd_araddr));
        burst.address = rd_araddr;
        burst.error = inject_rresp_error;
        burst.due = cycle + longint'(read_latency) - 1;
        inject_rresp_error = 1'b0;
        check_read_address(rd_araddr, burst.error);
        ar_queue.push_back(burst);
      end

      if (!rd_rvalid || rd_rready) begin
        if (ar_queue.size() > 0 && ar_queue[0].due <= cycle && !chance(rvalid_gap_percent)) begin
          address = ar_queue[0].address + 32'(r_next * 16);
          rd_rdata <= memory_read(address);
          rd_rresp <= ar_queue[0].error ? 2'b10 : 2'b00;
          rd_rlast <= (r_next == 15);
          rd_rvalid <= 1'b1;
          r_next++;
          if (r_next == 16) begin
            r_next = 0;
            void'(ar_queue.pop_front());
          end
        end else begin
          rd_rvalid <= 1'b0;
        end
      end
      rd_arready <= ar_queue.size() < 4 && !chance(arready_stall_percent);
    end
  end

  // STEADY STATE OF THE WORKLOAD
  // The window opens at the later of the first beats of input line 2 and of
  // output line 2, and closes at the earlier of the first beats of input line
  // H - 2 and of output line h - 2, so that both directions are inside a frame
  // and past its first line pair all along.
  localparam int PRECINCT_BEATS = 256;
  localparam int PRECINCT_CYCLES_1080P60 = 473;   // 4,050 precincts in a 1080p60 frame time

  bit      steady_armed = 1'b0;
  int      steady_input_line_beats = 1;
  int      steady_input_lines = 0;
  int      steady_output_line_beats = 1;
  int      steady_output_lines = 0;
  longint  steady_input_beats = 0;
  longint  steady_output_beats = 0;
  bit      steady_input_user = 1'b1;               // in_tuser on the first beat alone
  bit      steady_output_user = 1'b1;
  longint  input_line_cycle[$];                    // handshake cycle of each line's first beat
  longint  output_line_cycle[$];
  bit      steady_open = 1'b0;
  bit      steady_closed = 1'b0;
  longint  steady_from_cycle = 0;
  longint  steady_to_cycle = 0;
  realtime steady_from_ns = 0.0;
  realtime steady_to_ns = 0.0;
  longint  steady_input_count = 0;                 // handshakes inside the window
  longint  steady_output_count = 0;
  longint  steady_source_gaps = 0;                 // cycles inside the window in which a neighbour held a port back
  longint  steady_sink_stalls = 0;
  longint  steady_write_stalls = 0;
  longint  steady_read_stalls = 0;
  longint  steady_register_cycles = 0;

  always @(posedge core_clk) begin
    if (steady_armed && core_rst_n) begin
      if (in_tvalid && in_tready) begin
        if (steady_input_beats % steady_input_line_beats == 0)
          input_line_cycle.push_back(cycle);
        if (in_tuser != (steady_input_beats == 0))
          steady_input_user = 1'b0;
        steady_input_beats++;
      end
      if (out_tvalid && out_tready) begin
        if (steady_output_beats % steady_output_line_beats == 0)
          output_line_cycle.push_back(cycle);
        if (out_tuser != (steady_output_beats == 0))
          steady_output_user = 1'b0;
        steady_output_beats++;
      end

      if (!steady_open && input_line_cycle.size() > 2 && output_line_cycle.size() > 2
          && input_line_cycle.size() < steady_input_lines - 1 && output_line_cycle.size() < steady_output_lines - 1) begin
        steady_open = 1'b1;
        steady_from_cycle = cycle;
        steady_from_ns = $realtime;
      end
      if (steady_open && !steady_closed
          && (input_line_cycle.size() >= steady_input_lines - 1 || output_line_cycle.size() >= steady_output_lines - 1)) begin
        steady_closed = 1'b1;
        steady_to_cycle = cycle;
        steady_to_ns = $realtime;
      end

      if (steady_open && !steady_closed) begin
        if (in_tvalid && in_tready)
          steady_input_count++;
        if (out_tvalid && out_tready)
          steady_output_count++;
        if (!in_tvalid)
          steady_source_gaps++;
        if (!out_tready)
          steady_sink_stalls++;
        if ((wr_awvalid && !wr_awready) || (wr_wvalid && !wr_wready))
          steady_write_stalls++;
        if (rd_arvalid && !rd_arready)
          steady_read_stalls++;
        if (reg_req || reg_ack)
          steady_register_cycles++;
      end
    end
  end

  // Cycles a precinct over the whole line pairs of one direction that lie inside the window
  function automatic real steady_cycles_per_precinct(input longint line_cycle[$], input int lines, input int width,
                                                     input string what, output int first_line, output int last_line);
    first_line = -1;
    last_line = -1;
    for (int l = 2; l <= lines - 2 && l < line_cycle.size(); l += 2) begin
      if (line_cycle[l] >= steady_from_cycle && line_cycle[l] <= steady_to_cycle) begin
        if (first_line < 0)
          first_line = l;
        last_line = l;
      end
    end
    if (first_line < 0 || last_line - first_line < 6) begin
      fail($sformatf("workload: fewer than three whole %s line pairs lie inside the window", what));
      return 0.0;
    end
    return real'(line_cycle[last_line] - line_cycle[first_line]) / (real'((last_line - first_line) / 2) * real'(width) / 256.0);
  endfunction

  // RESET RULES AT THE PORTS
  int core_edges_after_release = 0;
  int reg_edges_after_release = 0;

  function automatic void check_core_ports_closed(string when);
    if (in_tready || out_tvalid || wr_awvalid || wr_wvalid || wr_bready || rd_arvalid || rd_rready)
      fail($sformatf("%s: a port accepts a transfer (in_tready %0b out_tvalid %0b wr_awvalid %0b wr_wvalid %0b wr_bready %0b rd_arvalid %0b rd_rready %0b)",
                     when, in_tready, out_tvalid, wr_awvalid, wr_wvalid, wr_bready, rd_arvalid, rd_rready));
  endfunction

  // A simulator starts internal reset nets at random without an edge, so at power-up the ports are judged only after one clock edge in reset.
  bit core_reset_acted = 1'b0;

  always @(posedge core_clk) begin
    if (!core_rst_n) begin
      if (core_reset_acted)
        check_core_ports_closed("core reset asserted");
      core_reset_acted <= 1'b1;
      core_edges_after_release <= 0;
    end else begin
      // Test mode bypasses the synchronizer, so only the pin counts there.
      if (core_edges_after_release < 2 && !test_mode)
        check_core_ports_closed($sformatf("core clock edge %0d after core reset release", core_edges_after_release + 1));
      if (core_edges_after_release < 1000)
        core_edges_after_release <= core_edges_after_release + 1;
    end
  end

  always @(negedge core_rst_n) begin
    #1.0;
    if (!core_rst_n && core_reset_acted)
      check_core_ports_closed("1 ns after core reset assertion");
  end

  // REGISTER PORT MASTER
  bit reg_ack_seen = 1'b0;

  bit reg_reset_acted = 1'b0;

  always @(posedge reg_clk) begin
    if (!reg_rst_n) begin
      if (reg_ack && reg_reset_acted)
        fail("reg: reg_ack high while reg_rst_n is asserted");
      reg_reset_acted <= 1'b1;
      reg_edges_after_release <= 0;
      reg_ack_seen <= 1'b0;
    end else begin
      if (reg_edges_after_release < 2 && reg_ack && !test_mode)
        fail($sformatf("reg: reg_ack high at reg_clk edge %0d after reset release", reg_edges_after_release + 1));
      if (reg_edges_after_release >= 2) begin
        if (reg_ack && !reg_ack_seen && !reg_req)
          fail("reg: reg_ack rose without reg_req");
        if (!reg_ack && reg_ack_seen && reg_req)
          fail("reg: reg_ack fell while reg_req was still high");
      end
      if (reg_edges_after_release < 1000)
        reg_edges_after_release <= reg_edges_after_release + 1;
      reg_ack_seen <= reg_ack;
    end
  end

  always @(negedge reg_rst_n) begin
    #1.0;
    if (!reg_rst_n && reg_ack && reg_reset_acted)
      fail("reg: reg_ack high 1 ns after reg_rst_n assertion");
  end

  // One four-phase access. Returns with done clear when reg_rst_n cut it short.
  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] data,
                            output logic [31:0] read_data, output bit done);
    int waited;
    done = 1'b0;
    read_data = '0;

    // Inputs change 1 ns after the clock edge, so that no process samples them at the edge that drives them.
    @(posedge reg_clk);
    #1.0;
    if (!reg_rst_n)
      return;
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = data;

    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n) begin
        reg_req = 1'b0;
        return;
      end
      if (reg_ack)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("reg: no reg_ack for %s of 0x%02h within 200 reg_clk cycles", write ? "write" : "read", address));
        reg_req = 1'b0;
        return;
      end
    end
    read_data = reg_rdata;
    #1.0;
    reg_req = 1'b0;
    if (!reg_rst_n)
      return;

    waited = 0;
    forever begin
      @(posedge reg_clk or negedge reg_rst_n);
      if (!reg_rst_n)
        return;
      if (!reg_ack)
        break;
      waited++;
      if (waited > 200) begin
        fail($sformatf("reg: reg_ack of 0x%02h stays high after reg_req fell", address));
        return;
      end
    end
    done = 1'b1;
  endtask

  // Every access goes through one server process, so that the handshake code is built once.
  bit          job_write = 1'b0;
  logic [7:0]  job_address = '0;
  logic [31:0] job_data = '0;
  logic [31:0] job_result = '0;
  bit          job_done = 1'b0;
  int          jobs_posted = 0;
  int          jobs_finished = 0;

  initial begin
    forever begin
      wait (jobs_posted != jobs_finished);
      reg_access(job_write, job_address, job_data, job_result, job_done);
      jobs_finished++;
    end
  end

  task automatic register_job(input bit write, input logic [7:0] address, input logic [31:0] data,
                              output logic [31:0] read_data, output bit done);
    job_write = write;
    job_address = address;
    job_data = data;
    jobs_posted++;
    wait (jobs_finished == jobs_posted);
    read_data = job_result;
    done = job_done;
  endtask

  task automatic write_register(input logic [7:0] address, input logic [31:0] data);
    logic [31:0] read_data;
    bit done;
    register_job(1'b1, address, data, read_data, done);
    if (!done)
      fail($sformatf("reg: write of 0x%08h to 0x%02h did not complete", data, address));
    else if (read_data != 32'h0)
      fail($sformatf("reg: reg_rdata 0x%08h after a write to 0x%02h, expected 0", read_data, address));
  endtask

  task automatic read_register(input logic [7:0] address, output logic [31:0] data);
    bit done;
    register_job(1'b0, address, 32'h0, data, done);
    if (!done)
      fail($sformatf("reg: read of 0x%02h did not complete", address));
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask, input string what);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (expected & mask))
      fail($sformatf("reg: %s: register 0x%02h reads 0x%08h, expected 0x%08h under mask 0x%08h", what, address, data, expected, mask));
  endtask

  // CONFIGURATION
  function automatic logic [31:0] budget_value(int budget);
    // Saturation is exercised wherever a case sits at a limit.
    if (budget == 2048)
      return 32'hFFFF_FFFF;
    if (budget == 1040)
      return 32'h0;
    return 32'(budget);
  endfunction

  task automatic program_case(input int case_index, input logic [31:0] enc_base, input logic [31:0] dec_base, input logic [1:0] enable);
    wfs_case c;
    c = cases[case_index];
    write_register(REG_FRAME_WIDTH, 32'(c.width));
    write_register(REG_FRAME_HEIGHT, 32'(c.height));
    write_register(REG_BUDGET, budget_value(c.budget));
    write_register(REG_ENC_BASE, enc_base);
    write_register(REG_DEC_BASE, dec_base);
    write_register(REG_WIN_X, 32'(c.win_x));
    write_register(REG_WIN_Y, 32'(c.win_y));
    write_register(REG_WIN_WIDTH, 32'(c.win_width));
    write_register(REG_WIN_HEIGHT, 32'(c.win_height));
    write_register(REG_CTRL, {30'h0, enable});
  endtask

  // Commits the shadow set and waits until the core holds it. Returns the refused bit.
  task automatic commit(output bit refused);
    logic [31:0] data;
    refused = 1'b0;
    write_register(REG_COMMIT, 32'h1);
    for (int i = 0; i < 100; i++) begin
      read_register(REG_COMMIT, data);
      if (data[0] == 1'b0) begin
        refused = data[1];
        return;
      end
    end
    fail("reg: COMMIT stays pending for 100 reads");
  endtask

  task automatic commit_accepted(input string what);
    bit refused;
    commit(refused);
    if (refused)
      fail($sformatf("reg: commit of %s refused", what));
  endtask

  task automatic commit_refused(input string what);
    bit refused;
    commit(refused);
    if (!refused)
      fail($sformatf("reg: commit with %s accepted, must be refused", what));
  endtask

  // WAITS
  function automatic string port_state();
    return $sformatf("[in %0d queued, valid %0b ready %0b | enc slot %0d of frame | aw %0d w %0d b %0d | rd fetch %0d, %0d bursts open | out beat %0d, valid %0b ready %0b, %0d frames queued]",
                     source_queue.size(), in_tvalid, in_tready, enc_frame_slots, aw_queue.size(), w_beats.size(), b_queue.size(),
                     rd_position, ar_queue.size(), out_beat, out_tvalid, out_tready, dec_frame_queue.size());
  endfunction

  task automatic wait_cycles(input longint count);
    repeat (count) @(posedge core_clk);
  endtask

  task automatic wait_enc_frames(input longint target, input longint limit, input string what);
    longint start;
    start = cycle;
    while (enc_frames_total < target) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: encoder completed %0d of %0d frames in %0d cycles %s", what, enc_frames_total, target, limit, port_state()));
        return;
      end
    end
  endtask

  task automatic wait_dec_frames(input longint target, input longint limit, input string what);
    longint start;
    start = cycle;
    while (dec_frames_total < target) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: decoder sent %0d of %0d frames in %0d cycles %s", what, dec_frames_total, target, limit, port_state()));
        return;
      end
    end
  endtask

  task automatic wait_dec_started(input longint target, input longint limit, input string what);
    longint start;
    start = cycle;
    while (dec_frames_started < target) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: decoder started %0d of %0d frames in %0d cycles %s", what, dec_frames_started, target, limit, port_state()));
        return;
      end
    end
  endtask

  task automatic wait_source_empty(input longint limit, input string what);
    longint start;
    start = cycle;
    while (source_queue.size() > 0 || in_tvalid) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: input beats still waiting after %0d cycles %s", what, limit, port_state()));
        return;
      end
    end
  endtask

  task automatic wait_write_idle(input longint limit);
    longint start;
    start = cycle;
    while (aw_queue.size() > 0 || b_queue.size() > 0 || wr_bvalid || wr_awvalid || wr_wvalid) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("wr: write port still busy %s", port_state()));
        return;
      end
    end
  endtask

  // Waits until a total count of input beats has been accepted.
  task automatic wait_source_beats(input longint target, input longint limit, input string what);
    longint start;
    start = cycle;
    while (source_accepted < target) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: %0d of %0d input beats accepted in %0d cycles %s", what, source_accepted, target, limit, port_state()));
        return;
      end
    end
  endtask

  task automatic wait_out_beat(input int low, input longint limit, input string what);
    longint start;
    start = cycle;
    while (out_beat < low) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: output stays at beat %0d %s", what, out_beat, port_state()));
        return;
      end
    end
  endtask

  task automatic check_frame_counters(input string what);
    logic [31:0] data;
    read_register(REG_ENC_FRAMES, data);
    if (data[15:0] != 16'(enc_frames_since_reset))
      fail($sformatf("%s: ENC_FRAMES reads %0d, %0d frames were written", what, data[15:0], enc_frames_since_reset));
    read_register(REG_DEC_FRAMES, data);
    if (data[15:0] != 16'(dec_frames_since_reset))
      fail($sformatf("%s: DEC_FRAMES reads %0d, %0d frames were sent", what, data[15:0], dec_frames_since_reset));
  endtask

  // The codec may still run, so a count may trail the bench's by one frame.
  task automatic check_frame_counters_running(input string what);
    logic [31:0] data;
    longint earlier;
    earlier = enc_frames_since_reset;
    read_register(REG_ENC_FRAMES, data);
    if (!(longint'(data[15:0]) >= earlier - 1 && longint'(data[15:0]) <= enc_frames_since_reset))
      fail($sformatf("%s: ENC_FRAMES reads %0d, the bench counted %0d to %0d frames", what, data[15:0], earlier, enc_frames_since_reset));
    earlier = dec_frames_since_reset;
    read_register(REG_DEC_FRAMES, data);
    note($sformatf("%s: DEC_FRAMES reads %0d, the bench counted %0d to %0d frames", what, data[15:0], earlier, dec_frames_since_reset));
    if (!(longint'(data[15:0]) >= earlier - 1 && longint'(data[15:0]) <= dec_frames_since_reset))
      fail($sformatf("%s: DEC_FRAMES reads %0d, the bench counted %0d to %0d frames", what, data[15:0], earlier, dec_frames_since_reset));
  endtask

  task automatic check_status_errors(input logic [3:0] expected, input string what);
    expect_register(REG_STATUS, {20'h0, expected, 8'h0}, 32'h0000_0F00, what);
  endtask

  // RESETS
  task automatic reset_both(input realtime length);
    if ($realtime < 1.0)
      #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(length);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
  endtask

  task automatic pulse_reg_reset(input realtime length);
    reg_rst_n = 1'b0;
    #(length);
    reg_rst_n = 1'b1;
  endtask

  // Stops both directions at frame ends and compares the frame counters.
  task automatic drain_and_check(input int case_index, input string what);
    wfs_case c;
    longint enc_target;
    longint dec_target;
    logic [31:0] data;
    c = cases[case_index];
    write_register(REG_CTRL, 32'h0);
    commit_accepted("disable");
    enc_target = enc_frames_total + (enc_frame_slots > 0 ? 1 : 0);
    dec_target = dec_frames_total + (out_beat > 0 || dec_frame_queue.size() > 0 ? 1 : 0);
    wait_enc_frames(enc_target, 40 * c.frame.size() + 20000, what);
    wait_dec_frames(dec_target, 40 * c.window_beats + 20000, what);
    wait_write_idle(5000);

    // The decoder may still consume the line pair fetched below the window after its last beat.
    for (int i = 0; i < 100; i++) begin
      read_register(REG_STATUS, data);
      if (data[3:0] == 4'h0)
        break;
      wait_cycles(200);
    end
    if (data[3:0] != 4'h0)
      fail($sformatf("%s: STATUS reads 0x%08h 20,000 cycles after both directions stopped, expected bits 3:0 clear %s", what, data, port_state()));
    if (out_beat != 0)
      fail($sformatf("%s: decoder stopped inside a frame at beat %0d", what, out_beat));
    check_frame_counters(what);
    check_status_errors(4'h0, what);
  endtask

  // TEST: WORKLOAD
  // The bounds are the figures of this run on the frozen RTL, so that any
  // loss of throughput fails. Each is constant from one line pair to the next.
  localparam real ENC_PRECINCT_BOUND = 429.2;     // cycles a precinct, to the 0.1 cycle of the printed figure
  localparam real DEC_PRECINCT_BOUND = 321.1;
  localparam int  WORKLOAD_READ_LATENCY = 4;

  task automatic test_workload();
    int noise;
    int enc_region;
    int dec_region;
    wfs_case c;
    longint cycles;
    real enc_figure;
    real dec_figure;
    int enc_first;
    int enc_last;
    int dec_first;
    int dec_last;
    noise = load_case("noise_1920x16");
    reset_both(RESET_MIN_NS);
    if (noise < 0)
      return;
    c = cases[noise];
    enc_region = add_region(32'h1000_0000, noise, 1'b1);
    dec_region = add_region(32'h2000_0000, noise, 1'b1);
    preload_region(dec_region);
    enc_allowed = '{enc_region};
    dec_allowed = '{dec_region};
    if (!$value$plusargs("read_latency=%d", read_latency))
      read_latency = WORKLOAD_READ_LATENCY;
    if (read_latency < 1)
      fail($sformatf("workload: read latency %0d, the read slave answers one cycle after the address at the earliest", read_latency));
    write_data_early = 1'b1;
    steady_input_line_beats = c.line_beats;
    steady_input_lines = c.height;
    steady_output_line_beats = c.win_width / 2;
    steady_output_lines = c.win_height;
    steady_armed = 1'b1;

    program_case(noise, regions[enc_region].base, regions[dec_region].base, 2'b11);
    commit_accepted("workload");

    // The input frame starts with the decoder's first beat, which puts four
    // whole input line pairs inside the window. Both directions run one frame
    // each, and the disable is committed in their first lines, so that the
    // register port is idle in the window.
    wait_out_beat(1, 40000, "workload");
    push_frame(noise, FAULT_NONE);
    wait_source_beats(100, 2000, "workload");
    expect_register(REG_STATUS, 32'h3, 32'h0000_0F03, "workload: STATUS while both directions run");
    write_register(REG_CTRL, 32'h0);
    commit_accepted("workload: disable at the frame ends");
    wait_enc_frames(1, 8 * c.frame.size() + 20000, "workload");
    wait_dec_frames(1, 8 * c.window_beats + 20000, "workload");

    // Window: both directions at full rate throughout
    if (!steady_input_user || !steady_output_user)
      fail("workload: in_tuser or out_tuser is not on the first beat alone, so the window's lines are not a frame's");
    if (!steady_open || !steady_closed) begin
      fail($sformatf("workload: no window in which both directions are past line 2 and before their last line pair (%0d input and %0d output lines seen)",
                     input_line_cycle.size(), output_line_cycle.size()));
      drain_and_check(noise, "workload");
      return;
    end
    cycles = steady_to_cycle - steady_from_cycle;
    note($sformatf("workload: window from %0.1f to %0.1f ns, %0d cycles: %0d input and %0d output beats, read latency %0d cycles",
                   steady_from_ns, steady_to_ns, cycles, steady_input_count, steady_output_count, read_latency));
    if (steady_source_gaps > 0 || steady_sink_stalls > 0 || steady_write_stalls > 0 || steady_read_stalls > 0)
      fail($sformatf("workload: inside the window in_tvalid was low in %0d cycles, out_tready in %0d, the write port held a transfer back in %0d and the read port in %0d",
                     steady_source_gaps, steady_sink_stalls, steady_write_stalls, steady_read_stalls));
    if (steady_register_cycles > 0)
      fail($sformatf("workload: the register port was busy in %0d cycles of the window", steady_register_cycles));
    if (steady_input_count * PRECINCT_CYCLES_1080P60 < cycles * PRECINCT_BEATS)
      fail($sformatf("workload: %0d input beats in the %0d cycles of the window, below one precinct (%0d beats) each %0d cycles",
                     steady_input_count, cycles, PRECINCT_BEATS, PRECINCT_CYCLES_1080P60));
    if (steady_output_count * PRECINCT_CYCLES_1080P60 < cycles * PRECINCT_BEATS)
      fail($sformatf("workload: %0d output beats in the %0d cycles of the window, below one precinct (%0d beats) each %0d cycles",
                     steady_output_count, cycles, PRECINCT_BEATS, PRECINCT_CYCLES_1080P60));

    // Throughput over the whole line pairs inside the window
    enc_figure = steady_cycles_per_precinct(input_line_cycle, c.height, c.width, "input", enc_first, enc_last);
    dec_figure = steady_cycles_per_precinct(output_line_cycle, c.win_height, c.win_width, "output", dec_first, dec_last);
    note($sformatf("workload: encoder from input line %0d to %0d, decoder from output line %0d to %0d", enc_first, enc_last, dec_first, dec_last));
    $display("FIGURE steady_from_ns %0.3f", steady_from_ns);
    $display("FIGURE steady_to_ns %0.3f", steady_to_ns);
    $display("FIGURE enc_cycles_per_precinct %0.1f", enc_figure);
    $display("FIGURE dec_cycles_per_precinct %0.1f", dec_figure);
    if (enc_figure < real'(PRECINCT_BEATS) || enc_figure > ENC_PRECINCT_BOUND + 0.05)
      fail($sformatf("workload: encoder takes %0.1f cycles a precinct, outside %0d to %0.1f", enc_figure, PRECINCT_BEATS, ENC_PRECINCT_BOUND));
    if (dec_figure < real'(PRECINCT_BEATS) || dec_figure > DEC_PRECINCT_BOUND + 0.05)
      fail($sformatf("workload: decoder takes %0.1f cycles a precinct, outside %0d to %0.1f", dec_figure, PRECINCT_BEATS, DEC_PRECINCT_BOUND));
    drain_and_check(noise, "workload");
  endtask

  // TEST: 1080P60 PACE
  // Display frames at the specification's lead and at a lead long enough for
  // no lag, each at two read latencies. The longer latency is the decoder
  // schedule's in the reference model.
  localparam int LONG_READ_LATENCY = 40;
  localparam int SHORT_READ_LATENCY = 4;

  // The lag-free leads are the shortest that left no lag in eight frames in a
  // row (2,118 and 2,082 cycles), plus two cycles, because a frame's latest
  // beat moves by two cycles from one frame to the next. The lag bounds are
  // the largest lags of those eight frames at the specification's lead.
  localparam int LAG_FREE_LEAD_LONG = 2120;       // cycles
  localparam int LAG_FREE_LEAD_SHORT = 2084;
  localparam int LAG_BOUND_LONG = 35;             // beats
  localparam int LAG_BOUND_SHORT = 17;

  function automatic string lag_figure(int lead, int latency);
    string name;
    name = "dec_max_lag";
    if (lead != DISPLAY_LEAD)
      name = $sformatf("%s_lead_%0d", name, lead);
    if (latency != LONG_READ_LATENCY)
      name = $sformatf("%s_latency_%0d", name, latency);
    return {name, "_beats"};
  endfunction

  task automatic test_cea1080();
    int full;
    int enc_region;
    int dec_region;
    int frames;
    int lead;
    int latency;
    int display_frames;
    bit measure_only;
    longint limit;
    wfs_case c;
    if (!$value$plusargs("frames=%d", frames))
      frames = 2;
    full = load_case("full_1920x6");
    reset_both(RESET_MIN_NS);
    if (full < 0)
      return;
    c = cases[full];
    enc_region = add_region(32'h0400_0000, full, 1'b1);
    dec_region = add_region(32'h0800_0000, full, 1'b1);
    preload_region(dec_region);
    enc_allowed = '{enc_region};
    dec_allowed = '{dec_region};

    // +display_lead and +read_latency show +display_frames frames (one by
    // default) at those values instead, with no bound on their lag.
    lead = DISPLAY_LEAD;
    latency = LONG_READ_LATENCY;
    measure_only = 1'b0;
    if ($value$plusargs("display_lead=%d", lead))
      measure_only = 1'b1;
    if ($value$plusargs("read_latency=%d", latency))
      measure_only = 1'b1;
    if (latency < 1)
      fail($sformatf("1080p60 pace: read latency %0d, the read slave answers one cycle after the address at the earliest", latency));
    if (measure_only) begin
      if (!$value$plusargs("display_frames=%d", display_frames))
        display_frames = 1;
      for (int k = 0; k < display_frames; k++) begin
        display_plan_lead.push_back(lead);
        display_plan_latency.push_back(latency);
      end
    end else begin
      display_plan_lead = '{DISPLAY_LEAD, LAG_FREE_LEAD_LONG, DISPLAY_LEAD, LAG_FREE_LEAD_SHORT};
      display_plan_latency = '{LONG_READ_LATENCY, LONG_READ_LATENCY, SHORT_READ_LATENCY, SHORT_READ_LATENCY};
    end
    limit = longint'(display_plan_lead.size()) * (c.height + 3) * 2000 + 80000;

    program_case(full, regions[enc_region].base, regions[dec_region].base, 2'b11);
    source_active_beats = c.line_beats;
    source_active_lines = c.height;
    source_blank_lines = 3;
    display_active_beats = c.win_width / 2;
    display_lines = c.win_height;
    display_next_frame(int'(dec_frames_started));
    sink_mode = 2;
    commit_accepted("1080p60 pace");
    source_phase = 0;
    source_slot = 0;
    source_line = 0;
    source_mode = 2;
    for (int f = 0; f < frames; f++)
      push_frame(full, FAULT_NONE);
    wait_enc_frames(frames, longint'(frames) * (c.height + 3) * 2000 + 20000, "1080p60 pace");
    for (longint waited = 0; !display_done && waited < limit; waited++)
      @(posedge core_clk);
    if (!display_done)
      fail($sformatf("1080p60 pace: %0d of %0d display frames completed %s", display_shown_lag.size(),
                     display_shown_lag.size() + display_plan_lead.size() + 1, port_state()));
    note($sformatf("largest input backlog in line %0d of the paced frame", source_max_backlog_line));
    $display("FIGURE enc_max_backlog_beats %0d", source_max_backlog);

    // Output lag of each display frame
    foreach (display_shown_lag[k]) begin
      note($sformatf("display frame %0d: display line 0 due %0d cycles after the decoder's frame start, read latency %0d cycles: largest lag %0d beats in window line %0d, latest beat %0d cycles after it was due",
                     k, display_shown_lead[k], display_shown_latency[k], display_shown_lag[k], display_shown_lag_line[k], display_shown_late[k]));
      $display("FIGURE %s %0d", lag_figure(display_shown_lead[k], display_shown_latency[k]), display_shown_lag[k]);
    end
    if (!measure_only && display_shown_lag.size() == 4) begin
      if (display_shown_lag[0] > LAG_BOUND_LONG)
        fail($sformatf("1080p60 pace: output lag %0d beats at a read latency of %0d cycles, above the bound of %0d",
                       display_shown_lag[0], LONG_READ_LATENCY, LAG_BOUND_LONG));
      if (display_shown_lag[1] != 0)
        fail($sformatf("1080p60 pace: output lag %0d beats with display line 0 due %0d cycles after the frame start at a read latency of %0d cycles, expected 0",
                       display_shown_lag[1], LAG_FREE_LEAD_LONG, LONG_READ_LATENCY));
      if (display_shown_lag[2] > LAG_BOUND_SHORT)
        fail($sformatf("1080p60 pace: output lag %0d beats at a read latency of %0d cycles, above the bound of %0d",
                       display_shown_lag[2], SHORT_READ_LATENCY, LAG_BOUND_SHORT));
      if (display_shown_lag[3] != 0)
        fail($sformatf("1080p60 pace: output lag %0d beats with display line 0 due %0d cycles after the frame start at a read latency of %0d cycles, expected 0",
                       display_shown_lag[3], LAG_FREE_LEAD_SHORT, SHORT_READ_LATENCY));
    end

    // Input backlog bound
    if (source_max_backlog > SOURCE_BACKLOG_LIMIT)
      fail($sformatf("1080p60 pace: input backlog %0d beats in line %0d exceeds the specification's %0d",
                     source_max_backlog, source_max_backlog_line, SOURCE_BACKLOG_LIMIT));

    // An even line takes at most half a beat a cycle, so a backlog of 0 means the measurement never ran.
    if (source_max_backlog == 0)
      fail("1080p60 pace: no input backlog was measured");
    source_mode = 0;
    drain_and_check(full, "1080p60 pace");
  endtask

  // TEST: RESETS
  bit autofill = 1'b0;
  int autofill_case = -1;

  always @(posedge core_clk)
    if (autofill && autofill_case >= 0 && source_queue.size() < cases[autofill_case].frame.size())
      push_frame(autofill_case, FAULT_NONE);

  // Restarts the source with a whole frame, so that a start of frame is presented in the first cycle after release.
  task automatic restart_source(input int case_index);
    flush_source();
    push_frame(case_index, FAULT_NONE);
  endtask

  task automatic wait_burst_beats(input int beats, input longint limit, input string what);
    longint start;
    start = cycle;
    while (!(w_beats.size() >= beats && w_beats.size() < 16)) begin
      @(posedge core_clk);
      if (cycle - start > limit) begin
        fail($sformatf("%s: no write burst in progress", what));
        return;
      end
    end
  endtask

  task automatic expect_register_defaults(input string what);
    expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(REG_FRAME_WIDTH, 32'd1920, 32'hFFFF_FFFF, what);
    expect_register(REG_FRAME_HEIGHT, 32'd1080, 32'hFFFF_FFFF, what);
    expect_register(REG_BUDGET, 32'd2048, 32'hFFFF_FFFF, what);
    expect_register(REG_ENC_BASE, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(REG_DEC_BASE, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(REG_WIN_X, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(REG_WIN_Y, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(REG_WIN_WIDTH, 32'd1920, 32'hFFFF_FFFF, what);
    expect_register(REG_WIN_HEIGHT, 32'd1080, 32'hFFFF_FFFF, what);
    expect_register(REG_BIST, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, what);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, what);
  endtask

  task automatic test_resets();
    int lossless;
    wfs_case c;
    int enc_a;
    int enc_b;
    int dec_a;
    int dec_b;
    logic [31:0] data;
    bit done;
    longint enc_mark;
    longint dec_mark;
    int reg_sweep;
    int core_sweep;
    bit target;
    int outcome_a;
    int outcome_b;

    outcome_a = 0;
    outcome_b = 0;
    if (!$value$plusargs("reg_sweep=%d", reg_sweep))
      reg_sweep = 14;
    if (!$value$plusargs("core_sweep=%d", core_sweep))
      core_sweep = 56;
    lossless = load_case("lossless_256x4");

    // Both resets together at the minimum length from the power-up state
    #(1.0);
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    register_job(1'b0, REG_ID, 32'h0, data, done);
    if (!done || data != ID_VALUE)
      fail($sformatf("resets: ID read in the first reg_clk cycle after power-up reset gives 0x%08h (done %0b)", data, done));
    if (lossless < 0)
      return;
    c = cases[lossless];
    enc_a = add_region(32'h0010_0000, lossless, 1'b1);
    enc_b = add_region(32'h7F3C_A500, lossless, 1'b1);
    dec_a = add_region(32'h0020_0000, lossless, 1'b1);
    dec_b = add_region(32'h5AC3_0A00, lossless, 1'b1);
    preload_region(dec_a);
    preload_region(dec_b);

    // Unconfigured core takes and discards input
    enc_allowed.delete();
    dec_allowed.delete();
    push_frame(lossless, FAULT_NONE);
    wait_source_empty(4000, "resets: input while unconfigured");
    wait_cycles(300);

    // Running on configuration A
    enc_allowed = '{enc_a};
    dec_allowed = '{dec_a};
    program_case(lossless, regions[enc_a].base, regions[dec_a].base, 2'b11);
    commit_accepted("configuration A");
    autofill_case = lossless;
    autofill = 1'b1;
    wait_enc_frames(enc_frames_total + 2, 20000, "resets: start");
    wait_dec_frames(dec_frames_total + 2, 20000, "resets: start");

    // Register reset alone in mid-traffic: the core keeps configuration A
    wait_cycles(random_range(1, 300));
    #(1.7);
    enc_mark = enc_frames_total;
    dec_mark = dec_frames_total;
    pulse_reg_reset(RESET_MIN_NS);
    register_job(1'b0, REG_CTRL, 32'h0, data, done);
    if (!done || data != 32'h0)
      fail($sformatf("resets: CTRL read in the first reg_clk cycle after reg_rst_n gives 0x%08h (done %0b)", data, done));
    expect_register_defaults("resets: after reg_rst_n alone");
    wait_enc_frames(enc_mark + 3, 20000, "resets: after reg_rst_n alone");
    wait_dec_frames(dec_mark + 3, 20000, "resets: after reg_rst_n alone");

    // Core reset alone in mid-burst with no commit since the register reset: the core stays unconfigured
    wait_burst_beats(7, 20000, "resets: core reset without commit");
    #(1.1);
    enc_allowed.delete();
    dec_allowed.delete();
    autofill = 1'b0;
    core_rst_n = 1'b0;
    restart_source(lossless);
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    wait_source_empty(4000, "resets: input after core reset without commit");
    wait_cycles(3000);
    expect_register(REG_STATUS, 32'h0, 32'h0000_0F0F, "resets: idle after core reset without commit");
    check_frame_counters("resets: after core reset without commit");

    // Configuration A again, then a core reset alone in mid-burst: the core reloads A by itself
    enc_allowed = '{enc_a};
    dec_allowed = '{dec_a};
    program_case(lossless, regions[enc_a].base, regions[dec_a].base, 2'b11);
    commit_accepted("configuration A after core reset");
    autofill = 1'b1;
    wait_enc_frames(enc_frames_total + 1, 20000, "resets: configuration A again");
    wait_burst_beats(7, 20000, "resets: core reset in mid-burst");
    #(2.3);
    autofill = 1'b0;
    core_rst_n = 1'b0;
    restart_source(lossless);
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    register_job(1'b0, REG_COMMIT, 32'h0, data, done);
    if (!done)
      fail("resets: COMMIT read in the first reg_clk cycle after core reset release did not complete");
    autofill = 1'b1;
    enc_mark = enc_frames_total;
    dec_mark = dec_frames_total;
    wait_enc_frames(enc_mark + 2, 20000, "resets: after core reset in mid-burst");
    wait_dec_frames(dec_mark + 2, 20000, "resets: after core reset in mid-burst");
    if (enc_frames_since_reset < 2)
      fail("resets: encoder frame counter lost after core reset");

    // Long core reset: a commit stays pending while the core is held, then the core takes the current shadow set
    wait_cycles(random_range(1, 500));
    #(3.1);
    autofill = 1'b0;
    core_rst_n = 1'b0;
    restart_source(lossless);
    enc_allowed = '{enc_b};
    dec_allowed = '{dec_b};
    write_register(REG_ENC_BASE, regions[enc_b].base);
    write_register(REG_DEC_BASE, regions[dec_b].base);
    write_register(REG_COMMIT, 32'h1);
    expect_register(REG_COMMIT, 32'h1, 32'h0000_0003, "resets: commit pending while the core is in reset");

    // A commit of an invalid set while one is pending is ignored, so it cannot set the refused bit.
    write_register(REG_FRAME_HEIGHT, 32'd7);
    write_register(REG_COMMIT, 32'h1);
    expect_register(REG_COMMIT, 32'h1, 32'h0000_0003, "resets: invalid commit while one is pending");
    write_register(REG_FRAME_HEIGHT, 32'(c.height));
    #(1000.0);
    expect_register(REG_COMMIT, 32'h1, 32'h0000_0003, "resets: commit still pending while the core is in reset");
    core_rst_n = 1'b1;
    autofill = 1'b1;
    for (int i = 0; i < 100; i++) begin
      read_register(REG_COMMIT, data);
      if (data[0] == 1'b0)
        break;
    end
    if (data[1:0] != 2'b00)
      fail($sformatf("resets: COMMIT reads 0x%08h after core reset release", data));
    wait_enc_frames(enc_frames_total + 2, 20000, "resets: configuration B after long core reset");
    wait_dec_frames(dec_frames_total + 2, 20000, "resets: configuration B after long core reset");

    // Both resets together at the minimum length in mid-traffic: everything returns to defaults
    wait_cycles(random_range(1, 500));
    #(0.9);
    autofill = 1'b0;
    enc_allowed.delete();
    dec_allowed.delete();
    core_rst_n = 1'b0;
    reg_rst_n = 1'b0;
    restart_source(lossless);
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    reg_rst_n = 1'b1;
    register_job(1'b0, REG_ID, 32'h0, data, done);
    if (!done || data != ID_VALUE)
      fail($sformatf("resets: ID read in the first reg_clk cycle after both resets gives 0x%08h", data));
    expect_register_defaults("resets: after both resets");
    wait_source_empty(4000, "resets: input after both resets");
    wait_cycles(2000);
    check_frame_counters("resets: after both resets");

    enc_allowed = '{enc_a};
    dec_allowed = '{dec_a};
    program_case(lossless, regions[enc_a].base, regions[dec_a].base, 2'b11);
    commit_accepted("configuration A after both resets");
    autofill = 1'b1;
    wait_enc_frames(enc_frames_total + 1, 20000, "resets: after both resets");
    wait_dec_frames(dec_frames_total + 1, 20000, "resets: after both resets");

    // Register reset swept across the commit handshake: the core ends with A or B whole
    enc_allowed = '{enc_a, enc_b};
    dec_allowed = '{dec_a, dec_b};
    for (int k = 0; k < reg_sweep; k++) begin
      write_register(REG_ENC_BASE, regions[enc_b].base);
      write_register(REG_DEC_BASE, regions[dec_b].base);
      fork
        begin
          register_job(1'b1, REG_COMMIT, 32'h1, data, done);
        end
        begin
          @(posedge reg_clk);
          repeat (k) @(posedge reg_clk);
          #(7.3);
          pulse_reg_reset(RESET_MIN_NS);
        end
      join
      register_job(1'b0, REG_COMMIT, 32'h0, data, done);
      if (!done || data != 32'h0)
        fail($sformatf("resets: reg_rst_n %0d reg_clk cycles into a commit: COMMIT reads 0x%08h in the first cycle after release", k, data));
      dec_mark = dec_frames_started;
      wait_dec_started(dec_mark + 1, 20000, "resets: reg_rst_n sweep");
      if (rd_frame_region == dec_b)
        outcome_b++;
      else
        outcome_a++;
      note($sformatf("resets: reg_rst_n %0d reg_clk cycles into a commit leaves the core with configuration %s", k, rd_frame_region == dec_b ? "B" : "A"));
      program_case(lossless, regions[enc_a].base, regions[dec_a].base, 2'b11);
      commit_accepted($sformatf("configuration A after reg_rst_n sweep step %0d", k));
    end
    if (outcome_a == 0 || outcome_b == 0)
      fail($sformatf("resets: the reg_rst_n sweep gave configuration A %0d times and B %0d times, so it did not span the commit", outcome_a, outcome_b));
    enc_mark = enc_frames_total;
    dec_mark = dec_frames_total;
    wait_enc_frames(enc_mark + 2, 20000, "resets: after the reg_rst_n sweep");
    wait_dec_frames(dec_mark + 2, 20000, "resets: after the reg_rst_n sweep");

    // Core reset swept across the commit handshake, one core cycle a step: the core ends with the shadow set
    for (int k = 0; k < core_sweep; k++) begin
      target = (k % 2 == 0);
      write_register(REG_ENC_BASE, target ? regions[enc_b].base : regions[enc_a].base);
      write_register(REG_DEC_BASE, target ? regions[dec_b].base : regions[dec_a].base);
      enc_allowed = '{target ? enc_b : enc_a};
      dec_allowed = '{target ? dec_b : dec_a};
      fork
        begin
          register_job(1'b1, REG_COMMIT, 32'h1, data, done);
        end
        begin
          @(posedge reg_req);
          repeat (k) @(posedge core_clk);
          #(2.9);
          autofill = 1'b0;
          core_rst_n = 1'b0;
          restart_source(lossless);
          #(RESET_MIN_NS);
          core_rst_n = 1'b1;
        end
      join
      autofill = 1'b1;
      enc_mark = enc_frames_total;
      dec_mark = dec_frames_started;
      for (int i = 0; i < 100; i++) begin
        read_register(REG_COMMIT, data);
        if (data[0] == 1'b0)
          break;
      end
      if (data[1:0] != 2'b00)
        fail($sformatf("resets: core reset %0d cycles into a commit: COMMIT reads 0x%08h", k, data));
      wait_enc_frames(enc_mark + 1, 20000, $sformatf("resets: core reset %0d cycles into a commit", k));
      wait_dec_started(dec_mark + 1, 20000, $sformatf("resets: core reset %0d cycles into a commit", k));
      if (error_count > 0)
        break;
    end

    // Test mode bypasses both reset synchronizers; the codec must still start cleanly.
    autofill = 1'b0;
    wait_source_empty(20000, "resets: last frames");
    wait_enc_frames(enc_frames_total + (enc_frame_slots > 0 ? 1 : 0), 20000, "resets: before test mode");
    wait_dec_frames(dec_frames_total + (out_beat > 0 ? 1 : 0), 20000, "resets: before test mode");
    #(1.3);
    test_mode = 1'b1;
    enc_allowed = '{enc_a};
    dec_allowed = '{dec_a};
    reset_both(RESET_MIN_NS);
    register_job(1'b0, REG_ID, 32'h0, data, done);
    if (!done || data != ID_VALUE)
      fail($sformatf("resets: ID read in the first reg_clk cycle after reset in test mode gives 0x%08h", data));
    program_case(lossless, regions[enc_a].base, regions[dec_a].base, 2'b11);
    commit_accepted("configuration A in test mode");
    push_frame(lossless, FAULT_NONE);
    wait_enc_frames(enc_frames_total + 1, 20000, "resets: test mode");
    wait_dec_frames(dec_frames_total + 1, 20000, "resets: test mode");
    drain_and_check(lossless, "resets: test mode");
    #(2.9);
    test_mode = 1'b0;
    reset_both(RESET_MIN_NS);
    expect_register_defaults("resets: end");
  endtask

  // TEST: CONFIGURATION
  task automatic test_config();
    int lossless;
    int edge_case;
    int top_case;
    int minimum;
    wfs_case c;
    int enc_small;
    int dec_small;
    int top_small;
    int dec_overrun;
    int enc_edge;
    int enc_top;
    int dec_edge;
    int dec_top;
    int enc_minimum;
    int dec_minimum;
    int enc_log_mark;
    int dec_log_mark;
    logic [127:0] overrun_beat;
    logic [31:0] address;
    int noise;
    int sweep_budgets[$];
    int sweep_slots;

    sweep_slots = 0;
    lossless = load_case("lossless_256x4");
    edge_case = load_case("edge_384x10");
    top_case = load_case("top_384x10");
    minimum = load_case("budget_min_512x4");
    noise = load_case("noise_512x8");
    reset_both(RESET_MIN_NS);

    // Reset values, field widths, saturation and unused addresses
    expect_register_defaults("config: reset values");
    expect_register(REG_STATUS, 32'h0, 32'hFFFF_FFFF, "config: reset values");
    expect_register(REG_ENC_FRAMES, 32'h0, 32'hFFFF_FFFF, "config: reset values");
    expect_register(REG_DEC_FRAMES, 32'h0, 32'hFFFF_FFFF, "config: reset values");
    write_register(REG_CTRL, 32'hFFFF_FFFF);
    expect_register(REG_CTRL, 32'h3, 32'hFFFF_FFFF, "config: CTRL field");
    write_register(REG_CTRL, 32'h0);
    write_register(REG_FRAME_WIDTH, 32'hFFFF_FFFF);
    expect_register(REG_FRAME_WIDTH, 32'h7FF, 32'hFFFF_FFFF, "config: FRAME_WIDTH field");
    write_register(REG_WIN_Y, 32'hFFFF_F801);
    expect_register(REG_WIN_Y, 32'h001, 32'hFFFF_FFFF, "config: WIN_Y field");
    write_register(REG_ENC_BASE, 32'hFFFF_FFFF);
    expect_register(REG_ENC_BASE, 32'hFFFF_FF00, 32'hFFFF_FFFF, "config: ENC_BASE field");
    write_register(REG_DEC_BASE, 32'h1234_56FF);
    expect_register(REG_DEC_BASE, 32'h1234_5600, 32'hFFFF_FFFF, "config: DEC_BASE field");
    write_register(REG_BUDGET, 32'd0);
    expect_register(REG_BUDGET, 32'd1040, 32'hFFFF_FFFF, "config: budget 0 saturates");
    write_register(REG_BUDGET, 32'd1039);
    expect_register(REG_BUDGET, 32'd1040, 32'hFFFF_FFFF, "config: budget 1039 saturates");
    write_register(REG_BUDGET, 32'd1040);
    expect_register(REG_BUDGET, 32'd1040, 32'hFFFF_FFFF, "config: budget 1040");
    write_register(REG_BUDGET, 32'd1500);
    expect_register(REG_BUDGET, 32'd1500, 32'hFFFF_FFFF, "config: budget 1500");
    write_register(REG_BUDGET, 32'd2048);
    expect_register(REG_BUDGET, 32'd2048, 32'hFFFF_FFFF, "config: budget 2048");
    write_register(REG_BUDGET, 32'd2049);
    expect_register(REG_BUDGET, 32'd2048, 32'hFFFF_FFFF, "config: budget 2049 saturates");
    write_register(REG_BUDGET, 32'hFFFF_FFFF);
    expect_register(REG_BUDGET, 32'd2048, 32'hFFFF_FFFF, "config: budget all ones saturates");
    for (int i = 0; i < 9; i++) begin
      logic [7:0] unused;
      case (i)
        0: unused = 8'h0B;
        1: unused = 8'h0F;
        2: unused = 8'h14;
        3: unused = 8'h17;
        4: unused = 8'h1A;
        5: unused = 8'h1E;
        6: unused = 8'h20;
        7: unused = 8'h81;
        default: unused = 8'hFF;
      endcase
      write_register(unused, 32'hFFFF_FFFF);
      expect_register(unused, 32'h0, 32'hFFFF_FFFF, $sformatf("config: unused address 0x%02h", unused));
    end
    expect_register(REG_CTRL, 32'h0, 32'hFFFF_FFFF, "config: CTRL after writes to unused addresses");
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "config: ID");
    write_register(REG_ID, 32'h0);
    expect_register(REG_ID, ID_VALUE, 32'hFFFF_FFFF, "config: ID after a write");
    if (lossless < 0 || edge_case < 0 || top_case < 0 || minimum < 0 || noise < 0)
      return;

    // Decoder running on the lossless case while commits are refused
    note("config: refused commits");
    c = cases[lossless];
    enc_small = add_region(HIGHEST_BASE, lossless, 1'b1);
    dec_small = add_region(32'h0300_0000, lossless, 1'b1);
    top_small = add_region(HIGHEST_BASE, lossless, 1'b1);
    preload_region(dec_small);
    preload_region(top_small);
    enc_allowed.delete();
    dec_allowed = '{dec_small};
    program_case(lossless, 32'h0A00_0000, regions[dec_small].base, 2'b10);
    commit_accepted("decoder only");
    wait_dec_frames(1, 20000, "config: decoder only");

    for (int i = 0; i < 15; i++) begin
      string what;
      // Poison bases: any crossing would show as traffic at an address that no region allows.
      program_case(lossless, 32'h0B00_0000, 32'h0C00_0000, 2'b11);
      case (i)
        0: begin write_register(REG_FRAME_WIDTH, 32'd1800); what = "width 1800"; end
        1: begin write_register(REG_FRAME_WIDTH, 32'd128); what = "width 128"; end
        2: begin write_register(REG_FRAME_WIDTH, 32'd2048); what = "width 2048"; end
        3: begin write_register(REG_FRAME_WIDTH, 32'd0); what = "width 0"; end
        4: begin write_register(REG_FRAME_HEIGHT, 32'd7); what = "height 7"; end
        5: begin write_register(REG_FRAME_HEIGHT, 32'd2); what = "height 2"; end
        6: begin write_register(REG_FRAME_HEIGHT, 32'd1082); what = "height 1082"; end
        7: begin write_register(REG_WIN_X, 32'd1); write_register(REG_WIN_WIDTH, 32'd128); what = "odd window x"; end
        8: begin write_register(REG_WIN_WIDTH, 32'd127); what = "odd window width"; end
        9: begin write_register(REG_WIN_WIDTH, 32'd0); what = "window width 0"; end
        10: begin write_register(REG_WIN_HEIGHT, 32'd0); what = "window height 0"; end
        11: begin write_register(REG_WIN_X, 32'd128); write_register(REG_WIN_WIDTH, 32'd256); what = "window past the right edge"; end
        12: begin write_register(REG_WIN_Y, 32'd2); write_register(REG_WIN_HEIGHT, 32'd3); what = "window past the bottom"; end
        13: begin write_register(REG_ENC_BASE, HIGHEST_BASE + 32'h100); what = "encoder base 0xFFEF2100"; end
        default: begin write_register(REG_DEC_BASE, HIGHEST_BASE + 32'h100); what = "decoder base 0xFFEF2100"; end
      endcase
      commit_refused(what);
    end
    wait_dec_frames(dec_frames_total + 2, 20000, "config: after refused commits");
    check_frame_counters_running("config: after refused commits");

    // Highest legal base for both directions, with framing faults on the input
    note("config: highest base and framing faults");
    enc_allowed = '{enc_small};
    dec_allowed = '{dec_small, top_small};
    program_case(lossless, HIGHEST_BASE, HIGHEST_BASE, 2'b11);
    commit_accepted("highest base");
    expect_register(REG_COMMIT, 32'h0, 32'hFFFF_FFFF, "config: refused bit clears after an accepted commit");
    push_frame(lossless, FAULT_ALL);
    wait_enc_frames(enc_frames_total + 1, 20000, "config: framing faults");
    wait_dec_frames(dec_frames_total + 2, 20000, "config: highest base");
    check_frame_counters_running("config: highest base");
    if (dec_done_log[dec_done_log.size() - 1] != top_small)
      fail("config: decoder did not move to base 0xFFEF2000");
    wait_write_idle(2000);
    wait_cycles(100);
    check_status_errors(4'b0001, "config: enc_framing_error after framing faults");
    write_register(REG_ERROR_CLEAR, 32'h0000_0001);
    wait_cycles(100);
    check_status_errors(4'b0000, "config: enc_framing_error cleared");

    // Each framing fault alone sets the bit, and a clean frame leaves it clear
    push_frame(lossless, FAULT_NONE);
    wait_enc_frames(enc_frames_total + 1, 20000, "config: clean frame");
    wait_write_idle(2000);
    wait_cycles(100);
    check_status_errors(4'b0000, "config: no error after a clean frame");
    push_frame(lossless, FAULT_USER);
    wait_enc_frames(enc_frames_total + 1, 20000, "config: in_tuser inside a frame");
    wait_write_idle(2000);
    wait_cycles(100);
    check_status_errors(4'b0001, "config: enc_framing_error after in_tuser inside a frame");
    write_register(REG_ERROR_CLEAR, 32'h0000_0001);
    wait_cycles(100);
    check_status_errors(4'b0000, "config: enc_framing_error cleared after in_tuser fault");
    push_frame(lossless, FAULT_LAST);
    wait_enc_frames(enc_frames_total + 1, 20000, "config: early in_tlast on the last line");
    wait_write_idle(2000);
    wait_cycles(100);
    check_status_errors(4'b0001, "config: enc_framing_error after early in_tlast on the last line");
    write_register(REG_ERROR_CLEAR, 32'h0000_0001);
    wait_cycles(100);
    check_status_errors(4'b0000, "config: enc_framing_error cleared after in_tlast fault");

    // Error responses on both AXI ports
    note("config: error responses");
    inject_bresp_error = 1'b1;
    push_frame(lossless, FAULT_NONE);
    wait_enc_frames(enc_frames_total + 1, 20000, "config: write error response");
    wait_write_idle(2000);
    wait_cycles(100);
    check_status_errors(4'b0010, "config: enc_bresp_error after SLVERR");
    write_register(REG_ERROR_CLEAR, 32'h0000_0002);
    wait_cycles(100);
    check_status_errors(4'b0000, "config: enc_bresp_error cleared");
    inject_rresp_error = 1'b1;
    wait_dec_frames(dec_frames_total + 3, 20000, "config: read error response");
    check_frame_counters_running("config: read error response");
    check_status_errors(4'b0100, "config: dec_rresp_error after SLVERR");
    write_register(REG_ERROR_CLEAR, 32'h0000_0004);
    wait_cycles(100);
    check_status_errors(4'b0000, "config: dec_rresp_error cleared");

    // Slot whose groups run past bit 2047: every group at 14 bit planes, 64 bits each
    note("config: slot overrun");
    dec_overrun = add_region(32'h0D00_0000, lossless, 1'b0);
    preload_region(dec_overrun);
    address = regions[dec_overrun].base;
    for (int b = 0; b < 16; b++) begin
      overrun_beat = '0;
      for (int bit_index = 0; bit_index < 128; bit_index++) begin
        int slot_bit;
        int group_bit;
        slot_bit = b * 128 + bit_index;
        group_bit = (slot_bit - 8) % 64;
        if (slot_bit < 8)
          overrun_beat[bit_index] = 1'b0;
        else if (group_bit < 4)
          overrun_beat[bit_index] = (group_bit != 0);
        else if (group_bit < 8)
          overrun_beat[bit_index] = 1'b0;
        else
          overrun_beat[bit_index] = 1'b1;
      end
      memory[address[31:4] + 28'(b)] = overrun_beat;
    end
    dec_allowed = '{top_small, dec_overrun};
    write_register(REG_DEC_BASE, regions[dec_overrun].base);
    commit_accepted("overrun slot");
    wait_dec_frames(dec_frames_total + 2, 20000, "config: slot overrun");
    check_frame_counters_running("config: slot overrun");
    dec_allowed = '{top_small, dec_overrun, dec_small};
    write_register(REG_DEC_BASE, regions[dec_small].base);
    commit_accepted("decoder back from overrun slot");
    check_status_errors(4'b1000, "config: dec_slot_overrun");
    write_register(REG_ERROR_CLEAR, 32'h0000_0008);
    wait_cycles(100);
    check_status_errors(4'b0000, "config: dec_slot_overrun cleared");
    wait_dec_frames(dec_frames_total + 2, 20000, "config: after slot overrun");
    check_frame_counters_running("config: after slot overrun");

    // Smallest budget: register written with 0 stores 1040
    note("config: smallest budget");
    c = cases[minimum];
    enc_minimum = add_region(32'h0E00_0000, minimum, 1'b1);
    dec_minimum = add_region(32'h0F00_0000, minimum, 1'b1);
    preload_region(dec_minimum);
    enc_allowed = '{enc_minimum};
    dec_allowed = '{dec_small, dec_minimum};
    program_case(minimum, regions[enc_minimum].base, regions[dec_minimum].base, 2'b11);
    write_register(REG_BUDGET, 32'h0);
    expect_register(REG_BUDGET, 32'd1040, 32'hFFFF_FFFF, "config: smallest budget");
    commit_accepted("smallest budget");
    push_frame(minimum, FAULT_NONE);
    wait_enc_frames(enc_frames_total + 1, 40000, "config: smallest budget");
    wait_dec_frames(dec_frames_total + 2, 40000, "config: smallest budget");
    check_frame_counters_running("config: smallest budget");

    // Window and base changed in mid-frame take effect at the next frame
    note("config: mid-frame change");
    enc_edge = add_region(32'h1100_0000, edge_case, 1'b1);
    enc_top = add_region(32'h1200_0000, top_case, 1'b1);
    dec_edge = add_region(32'h1300_0000, edge_case, 1'b1);
    dec_top = add_region(32'h1400_0000, top_case, 1'b1);
    preload_region(dec_edge);
    preload_region(dec_top);
    enc_allowed = '{enc_edge, enc_top};
    dec_allowed = '{dec_minimum, dec_edge, dec_top};
    program_case(edge_case, regions[enc_edge].base, regions[dec_edge].base, 2'b11);
    commit_accepted("edge case");
    wait_dec_frames(dec_frames_total + 2, 40000, "config: edge case");
    enc_log_mark = enc_done_log.size();
    push_frame(edge_case, FAULT_NONE);
    wait_source_beats(source_accepted + 2 * cases[edge_case].line_beats + 7, 20000, "config: edge frame");
    source_hold = 1'b1;
    wait_out_beat(cases[edge_case].win_width / 4, 20000, "config: edge window");
    sink_hold = 1'b1;
    dec_log_mark = dec_done_log.size();
    program_case(top_case, regions[enc_top].base, regions[dec_top].base, 2'b11);
    commit_accepted("top case in mid-frame");
    wait_cycles(200);
    if (dec_done_log.size() != dec_log_mark || enc_done_log.size() != enc_log_mark)
      fail("config: a frame ended while both ports were held");
    source_hold = 1'b0;
    sink_hold = 1'b0;
    push_frame(top_case, FAULT_NONE);
    push_frame(top_case, FAULT_NONE);
    wait_enc_frames(enc_frames_total + 3, 40000, "config: top case");
    wait_dec_frames(dec_frames_total + 3, 40000, "config: top case");
    if (enc_done_log.size() >= enc_log_mark + 3) begin
      if (enc_done_log[enc_log_mark] != enc_edge || enc_done_log[enc_log_mark + 1] != enc_top || enc_done_log[enc_log_mark + 2] != enc_top)
        fail("config: encoder frames after a mid-frame change are not edge, top, top");
    end
    if (dec_done_log.size() >= dec_log_mark + 3) begin
      if (dec_done_log[dec_log_mark] != dec_edge || dec_done_log[dec_log_mark + 1] != dec_top || dec_done_log[dec_log_mark + 2] != dec_top)
        fail("config: decoder frames after a mid-frame change are not edge, top, top");
    end
    drain_and_check(top_case, "config: mid-frame change");

    // Budgets set to a precinct's cost, or one bit below it, put that precinct
    // on the edge between two truncations. The model's slots give the costs.
    note("config: budget sweep");
    c = cases[noise];
    sweep_budgets.delete();
    for (int k = 0; k < c.slot_count && sweep_budgets.size() < 6; k++) begin
      logic [127:0] expected[$];
      int level;
      int gcli[$];
      for (int b = 0; b < 16; b++)
        expected.push_back(c.slots[k * 16 + b]);
      if (parse_slot(expected, slot_groups(c, k), level, gcli) < 0) begin
        fail($sformatf("config: model slot %0d of %s does not parse", k, c.name));
        continue;
      end
      for (int t = 1; t < 16; t++) begin
        int cost;
        cost = precinct_cost(gcli, t);
        if (cost >= 1041 && cost <= 2048 && cost < precinct_cost(gcli, t - 1)) begin
          sweep_budgets.push_back(sweep_budgets.size() % 2 == 0 ? cost : cost - 1);
          break;
        end
      end
    end
    if (sweep_budgets.size() < 4)
      fail($sformatf("config: only %0d budgets for the sweep", sweep_budgets.size()));
    dec_allowed.delete();
    foreach (sweep_budgets[i]) begin
      int sweep_region;
      sweep_region = add_region(32'h2100_0000 + 32'(i) * 32'h0010_0000, noise, 1'b0);
      regions[sweep_region].budget = sweep_budgets[i];
      enc_allowed = '{sweep_region};
      program_case(noise, regions[sweep_region].base, 32'h0, 2'b01);
      write_register(REG_BUDGET, 32'(sweep_budgets[i]));
      expect_register(REG_BUDGET, 32'(sweep_budgets[i]), 32'hFFFF_FFFF, "config: sweep budget");
      commit_accepted($sformatf("budget %0d", sweep_budgets[i]));
      push_frame(noise, FAULT_NONE);
      wait_enc_frames(enc_frames_total + 1, 40000, $sformatf("config: budget %0d", sweep_budgets[i]));
      sweep_slots += c.slot_count;
    end
    note($sformatf("config: %0d slots judged at budgets %p", sweep_slots, sweep_budgets));

    // Narrow windows on the lossless case, one beat wide included. The case
    // is nearly flat, so the windows sit on its few distinct beats (line 1
    // beat 42, line 2 beats 50 and 53) wherever they can.
    note("config: narrow windows");
    enc_allowed.delete();
    dec_allowed.delete();
    for (int i = 0; i < 4; i++) begin
      int narrow;
      int narrow_region;
      case (i)
        0: narrow = window_case(lossless, 84, 1, 2, 3);
        1: narrow = window_case(lossless, 106, 2, 2, 1);
        2: narrow = window_case(lossless, 254, 3, 2, 1);
        default: narrow = window_case(lossless, 100, 1, 6, 2);
      endcase
      if (narrow < 0)
        return;
      narrow_region = add_region(32'h2200_0000 + 32'(i) * 32'h0010_0000, narrow, 1'b1);
      preload_region(narrow_region);
      dec_allowed.push_back(narrow_region);
      program_case(narrow, 32'h0, regions[narrow_region].base, 2'b10);
      commit_accepted(cases[narrow].name);
      wait_dec_frames(dec_frames_total + 3, 40000, {"config: ", cases[narrow].name});
      if (dec_done_log[dec_done_log.size() - 1] != narrow_region)
        fail($sformatf("config: decoder did not move to window %s", cases[narrow].name));
      if (i == 3)
        drain_and_check(narrow, "config: end");
    end
  endtask

  // TEST: BIST
  // The interface's start procedure: BIST shows the previous start until this
  // one has crossed and its status has come back, so it is read once after
  // the stated wait, when busy must show that the start was taken.
  localparam int BIST_START_WAIT = 22;    // reg_clk periods after the acknowledge

  task automatic run_bist(input string what, input logic [15:0] expected_fail = 16'h0);
    logic [31:0] data;
    bit busy_seen;
    write_register(REG_BIST, 32'h1);
    repeat (BIST_START_WAIT) @(posedge reg_clk);
    read_register(REG_BIST, data);
    busy_seen = data[0];
    if (!busy_seen) begin
      fail($sformatf("%s: BIST not busy %0d reg_clk periods after the start (BIST reads 0x%08h)", what, BIST_START_WAIT, data));
      return;
    end
    expect_register(REG_STATUS, 32'h4, 32'h0000_0004, {what, ": STATUS BIST busy"});
    for (int i = 0; i < 2000 && data[0]; i++)
      read_register(REG_BIST, data);
    if (data[0]) begin
      fail($sformatf("%s: BIST still busy after 2000 reads", what));
      return;
    end
    if (data[1] != 1'b1 || data[3] != (expected_fail != 16'h0))
      fail($sformatf("%s: BIST reads 0x%08h at the end, expected done and any-fail %0b", what, data, expected_fail != 16'h0));
    expect_register(REG_BIST_FAIL, {16'h0, expected_fail}, 32'hFFFF_FFFF, {what, ": BIST_FAIL"});
    expect_register(REG_STATUS, 32'h0, 32'h0000_0004, {what, ": STATUS BIST busy clear"});
  endtask

  task automatic test_bist();
    int noise;
    int enc_region;
    int dec_region;
    wfs_case c;
    logic [31:0] data;
    noise = load_case("noise_512x8");
    reset_both(RESET_MIN_NS);
    expect_register(REG_BIST, 32'h0, 32'hFFFF_FFFF, "bist: reset value");
    run_bist("bist: idle after reset");
    if (noise < 0)
      return;
    c = cases[noise];
    enc_region = add_region(32'h3000_0000, noise, 1'b1);
    dec_region = add_region(32'h3100_0000, noise, 1'b1);
    preload_region(dec_region);
    enc_allowed = '{enc_region};
    dec_allowed = '{dec_region};

    // Codec right after BIST, first and last line pair included
    program_case(noise, regions[enc_region].base, regions[dec_region].base, 2'b11);
    commit_accepted("codec after BIST");
    push_frame(noise, FAULT_NONE);
    wait_enc_frames(1, 40000, "bist: codec after BIST");
    wait_dec_frames(1, 40000, "bist: codec after BIST");

    // Start refused while the codec runs
    push_frame(noise, FAULT_NONE);
    wait_source_beats(source_accepted + c.line_beats * 3, 20000, "bist: second frame");
    write_register(REG_BIST, 32'h1);
    repeat (BIST_START_WAIT) @(posedge reg_clk);
    read_register(REG_BIST, data);
    if (data[2] != 1'b1 || data[0] != 1'b0)
      fail($sformatf("bist: start while running: BIST reads 0x%08h, expected refused and not busy", data));
    expect_register(REG_STATUS, 32'h0, 32'h0000_0004, "bist: STATUS BIST busy after refused start");
    wait_enc_frames(2, 40000, "bist: codec after refused start");
    wait_dec_frames(dec_frames_total + 1, 40000, "bist: codec after refused start");

    // Encoder enabled but idle still refuses
    write_register(REG_CTRL, 32'h1);
    commit_accepted("encoder only");
    wait_dec_frames(dec_frames_total + 1, 40000, "bist: decoder finishing");
    wait_cycles(200);
    write_register(REG_BIST, 32'h1);
    repeat (BIST_START_WAIT) @(posedge reg_clk);
    read_register(REG_BIST, data);
    if (data[2] != 1'b1 || data[0] != 1'b0)
      fail($sformatf("bist: start with the encoder enabled: BIST reads 0x%08h, expected refused", data));

    // Disabled and idle: BIST runs, then the codec restarts cleanly
    write_register(REG_CTRL, 32'h0);
    commit_accepted("codec off");
    wait_write_idle(5000);
    wait_cycles(300);
    expect_register(REG_STATUS, 32'h0, 32'h0000_000F, "bist: idle before second BIST");
    run_bist("bist: after codec traffic");

    // Core reset alone in the middle of a run stops the engine, and the next run passes
    write_register(REG_BIST, 32'h1);
    data = 32'h0;
    for (int i = 0; i < 50 && !data[0]; i++)
      read_register(REG_BIST, data);
    if (!data[0])
      fail($sformatf("bist: busy never seen before the core reset (BIST reads 0x%08h)", data));
    wait_cycles(500);
    #(1.3);
    core_rst_n = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    wait_cycles(300);
    expect_register(REG_BIST, 32'h0, 32'h0000_000F, "bist: BIST after a core reset in mid-run");
    expect_register(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "bist: BIST_FAIL after a core reset in mid-run");
    expect_register(REG_STATUS, 32'h0, 32'h0000_0F0F, "bist: STATUS after a core reset in mid-run");
    run_bist("bist: after a core reset in mid-run");
    write_register(REG_CTRL, 32'h3);
    commit_accepted("codec after second BIST");
    push_frame(noise, FAULT_NONE);
    wait_enc_frames(3, 40000, "bist: codec after second BIST");
    wait_dec_frames(dec_frames_total + 1, 40000, "bist: codec after second BIST");
    drain_and_check(noise, "bist: end");

    // Core reset while every macro's output word is all ones, then a run
    // right after it. The words stay in the macros' output and capture
    // registers through the reset, so the first reads of expected zeros
    // in the next run meet ones unless the compare pipeline is empty.
    // The engine's up(r1,w0) element is the first to leave ones in every
    // output word, at its first address.
    write_register(REG_BIST, 32'h1);
    for (int i = 0; i < 20000 && bench_faults::output_all_ones != '1; i++)
      wait_cycles(1);
    if (bench_faults::output_all_ones != '1) begin
      fail($sformatf("bist: output words of macros 0x%04h never all ones together in the engine's run",
                     ~bench_faults::output_all_ones));
      return;
    end
    wait_cycles(20);
    #(1.3);
    core_rst_n = 1'b0;
    #(RESET_MIN_NS);
    core_rst_n = 1'b1;
    wait_cycles(300);
    expect_register(REG_BIST, 32'h0, 32'h0000_000F, "bist: BIST after a core reset with ones in every output word");
    expect_register(REG_BIST_FAIL, 32'h0, 32'hFFFF_FFFF, "bist: BIST_FAIL after a core reset with ones in every output word");
    if (bench_faults::output_all_ones != '1)
      fail($sformatf("bist: output words of macros 0x%04h lost their ones before the next run",
                     ~bench_faults::output_all_ones));
    run_bist("bist: first run after a core reset with ones in every output word");
  endtask

  // TEST: BIST WITH A FAULTY MACRO
  // Every macro in turn gets one faulty cell, and its own BIST_FAIL bit must be
  // the only one set. Cell positions differ from macro to macro.
  task automatic plant_fault(input bench_faults::fault_kind_t kind, input int m);
    int words;
    words = (m >= 4 && m <= 11) ? 256 : 512;     // 256x64 macros sit in the middle of the memory table
    bench_faults::macro = m;
    bench_faults::kind = kind;
    if (kind == bench_faults::STUCK_AT) begin
      bench_faults::victim_address = (97 * m + 45) % words;
      bench_faults::victim_bit = (23 * m + 7) % 64;
      bench_faults::victim_value = 1'(m % 2);
    end else begin
      bench_faults::aggressor_address = (59 * m + 200) % words;
      bench_faults::aggressor_bit = (29 * m + 11) % 64;
      bench_faults::victim_address = (bench_faults::aggressor_address + words / 2 + 3 * m + 1) % words;
      bench_faults::victim_bit = (17 * m + 50) % 64;
      bench_faults::victim_value = 1'((m + 1) % 2);
    end
    bench_faults::events = 0;
  endtask

  function automatic string fault_text(input int m);
    if (bench_faults::kind == bench_faults::STUCK_AT)
      return $sformatf("%s stuck-at-%0d at word %0d bit %0d", bench_faults::MACRO_NAMES[m],
                       bench_faults::victim_value, bench_faults::victim_address, bench_faults::victim_bit);
    return $sformatf("%s coupling, word %0d bit %0d rising writes %0d to word %0d bit %0d", bench_faults::MACRO_NAMES[m],
                     bench_faults::aggressor_address, bench_faults::aggressor_bit, bench_faults::victim_value,
                     bench_faults::victim_address, bench_faults::victim_bit);
  endfunction

  task automatic test_bist_fault();
    string fault_name;
    bench_faults::fault_kind_t kind;
    int lossless;
    int enc_region;
    int dec_region;
    if (!$value$plusargs("fault=%s", fault_name))
      fault_name = "stuck";
    case (fault_name)
      "stuck": kind = bench_faults::STUCK_AT;
      "coupling": kind = bench_faults::COUPLING;
      default: begin
        fail($sformatf("bist_fault: unknown fault %s (stuck or coupling)", fault_name));
        return;
      end
    endcase
    lossless = load_case("lossless_256x4");
    reset_both(RESET_MIN_NS);
    if (bench_faults::sites_found != 16'hFFFF)
      fail($sformatf("bist_fault: fault sites found in macros 0x%04h of the memory table, expected all 16", bench_faults::sites_found));
    run_bist("bist_fault: before any fault");

    for (int m = 0; m < bench_faults::MACROS; m++) begin
      plant_fault(kind, m);
      run_bist({"bist_fault: ", fault_text(m)}, 16'h1 << m);
      if (bench_faults::events == 0)
        fail({"bist_fault: ", fault_text(m), ": the fault never changed a cell"});
      note($sformatf("bist_fault: %s, %0d forced cell changes, BIST_FAIL bit %0d expected alone", fault_text(m), bench_faults::events, m));
    end

    // Faults removed: BIST passes and the codec runs again
    bench_faults::kind = bench_faults::NO_FAULT;
    bench_faults::macro = -1;
    run_bist("bist_fault: after the faults are removed");
    if (lossless < 0)
      return;
    enc_region = add_region(32'h3200_0000, lossless, 1'b1);
    dec_region = add_region(32'h3300_0000, lossless, 1'b1);
    preload_region(dec_region);
    enc_allowed = '{enc_region};
    dec_allowed = '{dec_region};
    program_case(lossless, regions[enc_region].base, regions[dec_region].base, 2'b11);
    commit_accepted("codec after BIST with faults");
    push_frame(lossless, FAULT_NONE);
    wait_enc_frames(1, 40000, "bist_fault: codec after BIST");
    wait_dec_frames(1, 40000, "bist_fault: codec after BIST");
    drain_and_check(lossless, "bist_fault: end");
  endtask

  // TEST: ONE CASE, FULL RATE OR STALLED
  // Cases may run one after another in a run, each from a reset, so every count is taken from its start.
  int cases_run = 0;

  task automatic test_case(input string name, input bit stalls);
    int index;
    int enc_region;
    int dec_region;
    wfs_case c;
    longint limit;
    longint dec_mark;
    longint enc_start;
    longint dec_start;
    longint source_start;
    int frames_before;
    logic [31:0] data;
    index = load_case(name);
    reset_both(RESET_MIN_NS);
    if (index < 0)
      return;
    c = cases[index];
    enc_start = enc_frames_total;
    dec_start = dec_frames_total;
    source_start = source_accepted;
    enc_region = add_region(32'h4000_0000 + 32'(cases_run) * 32'h0100_0000, index, 1'b1);
    dec_region = add_region(32'h5000_0000 + 32'(cases_run) * 32'h0100_0000, index, 1'b1);
    cases_run++;
    preload_region(dec_region);
    enc_allowed = '{enc_region};
    dec_allowed = '{dec_region};
    if (stalls) begin
      source_mode = 1;
      source_gap_percent = 30;
      sink_mode = 1;
      sink_stall_percent = 30;
      awready_stall_percent = 50;
      wready_stall_percent = 30;
      bvalid_delay_max = 20;
      arready_stall_percent = 50;
      rvalid_gap_percent = 30;
    end
    limit = 16 * (c.frame.size() + c.window_beats) + 40000;

    program_case(index, regions[enc_region].base, regions[dec_region].base, 2'b11);
    commit_accepted(name);

    // A frame ends only with its last write response or its last output beat
    sink_window_beats = c.window_beats;
    sink_stop_last = 1'b1;
    bresp_hold_frame_end = 1'b1;
    push_frame(index, FAULT_NONE);
    wait_enc_frames(enc_start + 1, limit, name);
    wait_out_beat(c.window_beats - 1, limit, name);
    wait_cycles(2000);
    expect_register(REG_STATUS, 32'hB, 32'h0000_0F0F, {name, ": STATUS with the last write response and the last output beat held"});
    expect_register(REG_ENC_FRAMES, 32'h0, 32'hFFFF_FFFF, {name, ": ENC_FRAMES with the last write response held"});
    expect_register(REG_DEC_FRAMES, 32'h0, 32'hFFFF_FFFF, {name, ": DEC_FRAMES with the last output beat held"});
    bresp_hold_frame_end = 1'b0;
    wait_write_idle(5000);
    wait_cycles(200);
    expect_register(REG_ENC_FRAMES, 32'h1, 32'hFFFF_FFFF, {name, ": ENC_FRAMES after the last write response"});
    expect_register(REG_STATUS, 32'h2, 32'h0000_0F0F, {name, ": STATUS after the last write response"});
    expect_register(REG_DEC_FRAMES, 32'h0, 32'hFFFF_FFFF, {name, ": DEC_FRAMES with the last output beat held"});
    sink_stop_last = 1'b0;
    wait_dec_frames(dec_start + 1, limit, name);
    wait_dec_frames(dec_start + 2, limit, name);

    // Write port held for most of a frame: the encoder must stop its input and lose nothing
    frames_before = 1;
    if (stalls) begin
      longint accepted_mark;
      write_hold = 1'b1;
      push_frame(index, FAULT_NONE);
      wait_cycles(4000);
      accepted_mark = source_accepted;
      wait_cycles(2000);
      if (source_accepted != accepted_mark)
        fail($sformatf("%s: %0d input beats taken between 4,000 and 6,000 cycles into a write port hold %s",
                       name, source_accepted - accepted_mark, port_state()));
      if (source_accepted - source_start >= 2 * c.frame.size())
        fail($sformatf("%s: the whole frame was taken during a write port hold", name));
      note($sformatf("%s: input stopped after %0d of %0d beats of a frame during a write port hold", name, source_accepted - source_start - c.frame.size(), c.frame.size()));
      expect_register(REG_STATUS, 32'h1, 32'h0000_0F01, {name, ": STATUS during a write port hold"});
      write_hold = 1'b0;
      wait_enc_frames(enc_start + 2, limit, {name, ": after a write port hold"});
      wait_source_empty(limit, {name, ": after a write port hold"});
      frames_before = 2;
    end

    // Clearing both enables in mid-frame stops each direction at its frame end
    push_frame(index, FAULT_NONE);
    wait_source_beats(source_start + frames_before * c.frame.size() + c.line_beats + 3, limit, name);
    source_hold = 1'b1;
    if (source_accepted - source_start >= (frames_before + 1) * c.frame.size())
      fail($sformatf("%s: the input frame ended before the hold", name));
    wait_out_beat(c.window_beats / 2 > 0 ? c.window_beats / 2 : 1, limit, name);
    sink_hold = 1'b1;
    write_register(REG_CTRL, 32'h0);
    commit_accepted("disable in mid-frame");
    wait_cycles(100);
    dec_mark = dec_frames_total;
    source_hold = 1'b0;
    sink_hold = 1'b0;
    wait_enc_frames(enc_start + frames_before + 1, limit, name);
    wait_dec_frames(dec_mark + 1, limit, name);
    wait_write_idle(5000);
    wait_cycles(300);
    enc_allowed.delete();
    dec_allowed.delete();
    push_frame(index, FAULT_NONE);
    wait_source_empty(limit, {name, ": frame after disable"});
    wait_cycles(2000);
    if (out_beat != 0)
      fail($sformatf("%s: decoder stopped inside a frame at beat %0d", name, out_beat));
    if (enc_frames_total - enc_start != frames_before + 1)
      fail($sformatf("%s: %0d encoder frames written, expected %0d", name, enc_frames_total - enc_start, frames_before + 1));
    read_register(REG_STATUS, data);
    if (data[3:0] != 4'h0)
      fail($sformatf("%s: STATUS reads 0x%08h after both directions stopped, expected bits 3:0 clear %s", name, data, port_state()));
    check_frame_counters(name);
    check_status_errors(4'h0, name);
  endtask

  // MAIN
  bit start_test = 1'b0;

  initial begin
    int seed;
    realtime watchdog_ns;
    if ($value$plusargs("seed=%d", seed))
      random_state = 32'(seed) * 32'h9E37_79B9 + 32'h1234_5678;
    if (random_state == 32'h0)
      random_state = 32'h1234_5678;
    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";
    if (!$value$plusargs("max_errors=%d", max_errors))
      max_errors = 25;
    if (!$value$plusargs("watchdog_us=%f", watchdog_ns))
      watchdog_ns = 3000.0;
    watchdog_ns = watchdog_ns * 1000.0;
    fork
      begin
        #(watchdog_ns);
        fail($sformatf("watchdog: test %s still running after %0.0f ns", test_name, watchdog_ns));
        finish_bench();
      end
    join_none
    start_test = 1'b1;
  end

  // Each test runs in its own process.

  initial begin
    wait (start_test);
    if (test_name == "workload") begin
      test_workload();
      finish_bench();
    end
  end

  initial begin
    wait (start_test);
    if (test_name == "cea1080") begin
      test_cea1080();
      finish_bench();
    end
  end

  initial begin
    wait (start_test);
    if (test_name == "resets") begin
      test_resets();
      finish_bench();
    end
  end

  initial begin
    wait (start_test);
    if (test_name == "config") begin
      test_config();
      finish_bench();
    end
  end

  initial begin
    wait (start_test);
    if (test_name == "bist") begin
      test_bist();
      finish_bench();
    end
  end

  initial begin
    wait (start_test);
    if (test_name == "bist_fault") begin
      test_bist_fault();
      finish_bench();
    end
  end

  // +case takes one case or a list separated by commas.
  initial begin
    string case_list;
    int first;
    wait (start_test);
    if (test_name == "stalls" || test_name == "case") begin
      if (!$value$plusargs("case=%s", case_list))
        case_list = test_name == "stalls" ? "window_768x12" : "lossless_256x4";
      first = 0;
      for (int i = 0; i <= case_list.len(); i++) begin
        if (i == case_list.len() || case_list[i] == ",") begin
          if (i > first)
            test_case(case_list.substr(first, i - 1), test_name == "stalls");
          first = i + 1;
        end
      end
      finish_bench();
    end
  end

  initial begin
    wait (start_test);
    case (test_name)
      "workload", "cea1080", "resets", "config", "bist", "bist_fault", "stalls", "case": ;
      default: begin
        fail($sformatf("unknown test %s", test_name));
        finish_bench();
      end
    endcase
  end

endmodule
