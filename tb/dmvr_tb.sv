// DMVR top-level testbench

`timescale 1ns/1ps

module dmvr_tb;
  import dmvr_pkg::*;

  // storage limits
  localparam int MAX_SUBBLOCKS = 512;
  localparam int MAX_BEATS = 12288;

  // checker limits
  localparam int AHB_WAIT_LIMIT = 40;
  localparam int IDLE_LIMIT = 5000;
  localparam int ERROR_LIMIT = 20;
  localparam int HOLD_EXTRA_LIMIT = 300;
  localparam int STALL_DETECT_CYCLES = 400;
  localparam int LATENCY_LIMIT = 64;

  // reset lengths and fabric clock placement
  localparam int CORE_RESET_CYCLES = 32;
  localparam int FABRIC_RESET_CYCLES = 8;
  localparam realtime HCLK_HALF = 1.25;
  localparam realtime HCLK_START = 1.337;
  localparam realtime HCLK_SKEW = 0.1;

  // traffic pattern slots
  localparam int P_CMD = 0;
  localparam int P_REF = 1;
  localparam int P_WIN = 2;
  localparam int P_TMV = 3;

  // clocks and resets
  logic clk = 1'b0;
  logic hclk = 1'b0;
  logic rst_n = 1'b0;
  logic hresetn = 1'b0;

  // data ports
  logic                 cmd_valid = 1'b0;
  logic                 cmd_ready;
  logic [CMD_BITS-1:0]  cmd_data = '0;
  logic                 ref_valid = 1'b0;
  logic                 ref_ready;
  logic [BEAT_BITS-1:0] ref_data = '0;
  logic                 win_valid;
  logic                 win_ready = 1'b0;
  logic [BEAT_BITS-1:0] win_data;
  logic [CMD_BITS-1:0]  win_mv;
  logic                 tmv_valid;
  logic                 tmv_ready = 1'b0;
  logic [TMV_BITS-1:0]  tmv_data;

  // AHB-Lite port
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;

  // scan held off
  logic                   scan_en = 1'b0;
  logic                   scan_mode = 1'b0;
  logic [SCAN_CHAINS-1:0] scan_in = '0;
  logic [SCAN_CHAINS-1:0] scan_out;

  // Single slave on the bus, so the bus ready is the slave's own
  assign ahb_hready = ahb_hreadyout;

  dmvr dut (.*);

  // clocks
  real     period_ns = 0.909;
  realtime last_clk_rise = 0.0;
  realtime last_hclk_rise = 0.0;

  // Split the period into whole picoseconds so that the mean period is exact
  initial begin : core_clock
    real requested;
    realtime high_time;
    realtime low_time;
    requested = 0.909;
    void'($value$plusargs("period_ns=%f", requested));
    high_time = $floor(requested * 500.0 + 0.5) / 1000.0;
    low_time = requested - high_time;
    forever begin
      #(low_time);
      last_clk_rise = $realtime;
      clk = 1'b1;
      #(high_time);
      clk = 1'b0;
    end
  end

  initial begin : fabric_clock
    #(HCLK_START);
    forever begin
      last_hclk_rise = $realtime;
      hclk = 1'b1;
      #(HCLK_HALF);
      hclk = 1'b0;
      #(HCLK_HALF);
    end
  end

  // run state, errors and random numbers
  string   test_name = "workload";
  int      seed = 1;
  longint  cycle = 0;
  longint  cycle_budget = 100000;
  int      error_count = 0;
  string   first_error = "";
  bit      finishing = 1'b0;
  longint  total_subblocks = 0;
  longint  total_window_beats = 0;
  longint  total_tmv = 0;
  int      core_resets = 0;

  logic [31:0] rng_state = 32'h2545_f491;

  function automatic logic [31:0] rand32();
    rng_state = rng_state ^ (rng_state << 13);
    rng_state = rng_state ^ (rng_state >> 17);
    rng_state = rng_state ^ (rng_state << 5);
    return rng_state;
  endfunction

  function automatic int rand_below(int limit);
    if (limit <= 1) begin
      return 0;
    end
    return int'(rand32() % 32'(limit));
  endfunction

  function automatic int rand_range(int low, int high);
    return low + rand_below(high - low + 1);
  endfunction

  function automatic void fail(string message);
    error_count++;
    if (error_count == 1) begin
      first_error = message;
    end
    if (error_count <= ERROR_LIMIT) begin
      $display("ERROR: clk cycle %0d (%0.3f ns): %s", cycle, $realtime, message);
    end
  endfunction

  function automatic void note(string message);
    $display("note: clk cycle %0d: %s", cycle, message);
  endfunction

  function automatic void finish_bench();
    if (finishing) begin
      return;
    end
    finishing = 1'b1;
    $display("%s: %0d clk cycles, %0d subblocks, %0d window beats and %0d refined pairs checked, %0d core resets",
             test_name, cycle, total_subblocks, total_window_beats, total_tmv, core_resets);
    if (latency_count > 0) begin
      $display("window latency at most %0d cycles on %0d 16x16 subblocks, judged against %0d", latency_max, latency_count, LATENCY_LIMIT);
    end else begin
      $display("window latency not judged: no 16x16 window left with win_ready and tmv_ready at 1 since its stream started");
    end
    $display("FIGURE cycles %0d", cycle);
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL: %s%s", first_error,
               error_count > 1 ? $sformatf(" (%0d errors in all)", error_count) : "");
    end
    $finish;
  endfunction

  function automatic void fatal(string message);
    fail(message);
    finish_bench();
  endfunction

  // vector sets
  logic [31:0]          lib_count [2];
  logic [31:0]          lib_ctrl_word [1];
  logic [CMD_BITS-1:0]  lib_cmd [MAX_SUBBLOCKS];
  logic [CMD_BITS-1:0]  lib_mv [MAX_SUBBLOCKS];
  logic [TMV_BITS-1:0]  lib_tmv [MAX_SUBBLOCKS];
  logic [31:0]          lib_meta [MAX_SUBBLOCKS];
  logic [BEAT_BITS-1:0] lib_ref [MAX_BEATS];
  logic [BEAT_BITS-1:0] lib_win [MAX_BEATS];
  int                   lib_first [MAX_SUBBLOCKS];
  int                   lib_n = 0;
  int                   lib_b = 0;
  logic [31:0]          lib_ctrl = '0;
  string                lib_name = "";
  bit                   load_quiet = 1'b0;

  function automatic int luma_rows(logic [1:0] size);
    return size == SIZE_16X8 ? 15 : 23;
  endfunction

  function automatic int chroma_rows(logic [1:0] size);
    return size == SIZE_16X8 ? 7 : 11;
  endfunction

  function automatic string size_name(logic [1:0] size);
    case (size)
      SIZE_16X16: return "16x16";
      SIZE_16X8: return "16x8";
      SIZE_8X16: return "8x16";
      default: return "size 3";
    endcase
  endfunction

  function automatic bit file_exists(string path);
    int handle;
    handle = $fopen(path, "r");
    if (handle == 0) begin
      return 1'b0;
    end
    $fclose(handle);
    return 1'b1;
  endfunction

  function automatic bit framing_ok(logic [BEAT_BITS-1:0] beat, bit first, bit last);
    return beat[FIRST_ROW_BIT] == first && beat[HALF_BEAT_BITS + FIRST_ROW_BIT] == first
        && beat[LAST_ROW_BIT] == last && beat[HALF_BEAT_BITS + LAST_ROW_BIT] == last;
  endfunction

  // Fill with all ones first: no valid entry is all ones, because a beat never
  // carries both framing bits and size 3 is not allowed, so a short file shows.
  task automatic load_set_body(input string name);
    string folder;
    string files [8];
    int beats;
    logic [1:0] size;
    int expected_beats;

    folder = {"tests/cases/", name, "/"};
    files = '{"count.hex", "cmd.hex", "ref.hex", "win.hex", "mv.hex", "tmv.hex", "meta.hex", "ctrl.hex"};
    foreach (files[i]) begin
      if (!file_exists({folder, files[i]})) begin
        fatal($sformatf("vector set %s: %s%s is missing", name, folder, files[i]));
        return;
      end
    end

    lib_count[0] = '1;
    lib_count[1] = '1;
    lib_ctrl_word[0] = '1;
    for (int i = 0; i < MAX_SUBBLOCKS; i++) begin
      lib_cmd[i] = '1;
      lib_mv[i] = '1;
      lib_tmv[i] = '1;
      lib_meta[i] = '1;
    end
    for (int i = 0; i < MAX_BEATS; i++) begin
      lib_ref[i] = '1;
      lib_win[i] = '1;
    end

    $readmemh({folder, "count.hex"}, lib_count);
    $readmemh({folder, "ctrl.hex"}, lib_ctrl_word);
    lib_n = int'(lib_count[0]);
    lib_b = int'(lib_count[1]);
    lib_ctrl = lib_ctrl_word[0];
    lib_name = name;
    if (lib_count[0] == '1 || lib_count[1] == '1 || lib_n < 1 || lib_n >= MAX_SUBBLOCKS || lib_b < 1 || lib_b >= MAX_BEATS) begin
      fatal($sformatf("vector set %s: count.hex gives %0d subblocks and %0d beats, outside the bench's limits", name, lib_n, lib_b));
      return;
    end
    if (lib_ctrl == '1) begin
      fatal($sformatf("vector set %s: ctrl.hex is empty", name));
      return;
    end

    $readmemh({folder, "cmd.hex"}, lib_cmd);
    $readmemh({folder, "mv.hex"}, lib_mv);
    $readmemh({folder, "tmv.hex"}, lib_tmv);
    $readmemh({folder, "meta.hex"}, lib_meta);
    $readmemh({folder, "ref.hex"}, lib_ref);
    $readmemh({folder, "win.hex"}, lib_win);

    // check the line counts
    if (lib_cmd[lib_n - 1] == '1 || lib_cmd[lib_n] != '1) fatal($sformatf("vector set %s: cmd.hex does not hold %0d lines", name, lib_n));
    if (lib_mv[lib_n - 1] == '1 || lib_mv[lib_n] != '1) fatal($sformatf("vector set %s: mv.hex does not hold %0d lines", name, lib_n));
    if (lib_tmv[lib_n - 1] == '1 || lib_tmv[lib_n] != '1) fatal($sformatf("vector set %s: tmv.hex does not hold %0d lines", name, lib_n));
    if (lib_meta[lib_n - 1] == '1 || lib_meta[lib_n] != '1) fatal($sformatf("vector set %s: meta.hex does not hold %0d lines", name, lib_n));
    if (lib_ref[lib_b - 1] == '1 || lib_ref[lib_b] != '1) fatal($sformatf("vector set %s: ref.hex does not hold %0d lines", name, lib_b));
    if (lib_win[lib_b - 1] == '1 || lib_win[lib_b] != '1) fatal($sformatf("vector set %s: win.hex does not hold %0d lines", name, lib_b));

    // check sizes, beat counts and framing
    beats = 0;
    for (int sb = 0; sb < lib_n; sb++) begin
      size = lib_cmd[sb][CMD_SIZE_LSB +: 2];
      if (size == 2'd3) begin
        fatal($sformatf("vector set %s: subblock %0d has size 3", name, sb));
        return;
      end
      expected_beats = luma_rows(size) + chroma_rows(size);
      if (int'(lib_meta[sb][7:0]) != expected_beats) begin
        fatal($sformatf("vector set %s: subblock %0d (%s) has %0d beats in meta.hex, the window is %0d + %0d rows",
                        name, sb, size_name(size), lib_meta[sb][7:0], luma_rows(size), chroma_rows(size)));
        return;
      end
      lib_first[sb] = beats;
      for (int row = 0; row < expected_beats; row++) begin
        if (beats + row < MAX_BEATS) begin
          if (!framing_ok(lib_ref[beats + row], row == 0, row == expected_beats - 1)
              || !framing_ok(lib_win[beats + row], row == 0, row == expected_beats - 1)) begin
            fatal($sformatf("vector set %s: subblock %0d row %0d has wrong framing bits", name, sb, row));
          end
        end
      end
      beats += expected_beats;
    end
    if (beats != lib_b) begin
      fatal($sformatf("vector set %s: the windows add up to %0d beats, count.hex gives %0d", name, beats, lib_b));
    end
    if (!lib_cmd[lib_n - 1][CMD_CTU_LAST_BIT]) begin
      fatal($sformatf("vector set %s: the last command does not close its CTU", name));
    end
    if (!load_quiet) begin
      $display("vector set %s: %0d subblocks, %0d beats, computed with CTRL 0x%0h", name, lib_n, lib_b, lib_ctrl);
    end
  endtask

  function automatic int lib_eterm_count();
    int count = 0;
    for (int sb = 0; sb < lib_n; sb++) begin
      count += int'(lib_meta[sb][8]);
    end
    return count;
  endfunction

  task automatic expect_set_ctrl(input logic [31:0] value);
    if (lib_ctrl != value) begin
      fatal($sformatf("vector set %s was computed with CTRL 0x%0h, this run needs 0x%0h", lib_name, lib_ctrl, value));
    end
  endtask

  // stream under test
  logic [CMD_BITS-1:0]  st_cmd [MAX_SUBBLOCKS];
  logic [CMD_BITS-1:0]  st_mv [MAX_SUBBLOCKS];
  logic [TMV_BITS-1:0]  st_tmv [MAX_SUBBLOCKS];
  logic [31:0]          st_meta [MAX_SUBBLOCKS];
  int                   st_first [MAX_SUBBLOCKS];
  int                   st_beats [MAX_SUBBLOCKS];
  int                   st_luma [MAX_SUBBLOCKS];
  int                   st_chroma [MAX_SUBBLOCKS];
  int                   st_ctu_end [MAX_SUBBLOCKS];
  int                   st_hold_row [MAX_SUBBLOCKS];
  bit                   st_hold_done [MAX_SUBBLOCKS];
  bit                   st_bad_framing [MAX_SUBBLOCKS];
  bit                   st_order_known [MAX_SUBBLOCKS][2];
  int                   st_luma_dy [MAX_SUBBLOCKS][2][2];
  int                   st_chroma_dy [MAX_SUBBLOCKS][2][2];
  int                   st_choice [MAX_SUBBLOCKS];
  string                st_set [MAX_SUBBLOCKS];
  int                   st_set_index [MAX_SUBBLOCKS];
  logic [BEAT_BITS-1:0] st_ref [MAX_BEATS];
  logic [BEAT_BITS-1:0] st_win [MAX_BEATS];
  int                   st_subblock_of [MAX_BEATS];
  int                   st_n = 0;
  int                   st_b = 0;

  // Expected results of a second CTRL setting, for subblocks that may use
  // either setting around a CTRL write in mid-traffic
  logic [BEAT_BITS-1:0] st_alt_win [MAX_BEATS];
  logic [CMD_BITS-1:0]  st_alt_mv [MAX_SUBBLOCKS];
  logic [TMV_BITS-1:0]  st_alt_tmv [MAX_SUBBLOCKS];
  logic [31:0]          st_alt_meta [MAX_SUBBLOCKS];
  bit                   alt_active = 1'b0;
  longint               alt_after_cycle = 64'h7fff_ffff_ffff_ffff;

  function automatic void stream_clear();
    st_n = 0;
    st_b = 0;
    alt_active = 1'b0;
  endfunction

  function automatic void stream_alternative_body();
    if (lib_n != st_n || lib_b != st_b) begin
      fatal($sformatf("vector set %s does not hold the subblocks of the stream", lib_name));
      return;
    end
    for (int sb = 0; sb < st_n; sb++) begin
      if (lib_cmd[sb] !== st_cmd[sb]) begin
        fatal($sformatf("vector set %s: command %0d differs from the stream's", lib_name, sb));
        return;
      end
      st_alt_mv[sb] = lib_mv[sb];
      st_alt_tmv[sb] = lib_tmv[sb];
      st_alt_meta[sb] = lib_meta[sb];
    end
    for (int beat = 0; beat < st_b; beat++) begin
      st_alt_win[beat] = lib_win[beat];
    end
    alt_active = 1'b1;
    alt_after_cycle = 64'h7fff_ffff_ffff_ffff;
  endfunction

  function automatic void stream_add_body(int first, int count);
    for (int sb = first; sb < first + count; sb++) begin
      if (st_n >= MAX_SUBBLOCKS - 1 || st_b + int'(lib_meta[sb][7:0]) >= MAX_BEATS) begin
        fatal("stream storage exceeded");
        return;
      end
      st_cmd[st_n] = lib_cmd[sb];
      st_set[st_n] = lib_name;
      st_set_index[st_n] = sb;
      st_mv[st_n] = lib_mv[sb];
      st_tmv[st_n] = lib_tmv[sb];
      st_meta[st_n] = lib_meta[sb];
      st_first[st_n] = st_b;
      st_beats[st_n] = int'(lib_meta[sb][7:0]);
      st_luma[st_n] = luma_rows(lib_cmd[sb][CMD_SIZE_LSB +: 2]);
      st_chroma[st_n] = chroma_rows(lib_cmd[sb][CMD_SIZE_LSB +: 2]);
      st_hold_row[st_n] = -1;
      st_hold_done[st_n] = 1'b0;
      st_bad_framing[st_n] = 1'b0;
      for (int row = 0; row < st_beats[st_n]; row++) begin
        st_ref[st_b] = fill_unused(lib_ref[lib_first[sb] + row], lib_cmd[sb][CMD_SIZE_LSB +: 2], row);
        st_win[st_b] = lib_win[lib_first[sb] + row];
        st_subblock_of[st_b] = st_n;
        st_b++;
      end
      st_n++;
    end
  endfunction

  // Fill the sample fields outside the window with random values, which the
  // block must ignore
  function automatic logic [BEAT_BITS-1:0] fill_unused(logic [BEAT_BITS-1:0] beat, logic [1:0] size, int row);
    int width, used;
    width = size == SIZE_8X16 ? 8 : 16;
    for (int list = 0; list < 2; list++) begin
      if (row < luma_rows(size)) begin
        for (int c = width + 7; c < 23; c++) begin
          beat[list * HALF_BEAT_BITS + 10 * c +: 10] = 10'(rand32());
        end
      end else begin
        used = width / 2 + 3;
        for (int c = 0; c < 23; c++) begin
          if (c == 22 || c % 11 >= used) begin
            beat[list * HALF_BEAT_BITS + 10 * c +: 10] = 10'(rand32());
          end
        end
      end
    end
    return beat;
  endfunction

  // ctu_last is copied to win_mv and tmv_data unchanged, so a bench that cuts
  // a CTU short sets it in all three places
  function automatic void stream_close_ctu();
    st_cmd[st_n - 1][CMD_CTU_LAST_BIT] = 1'b1;
    st_mv[st_n - 1][CMD_CTU_LAST_BIT] = 1'b1;
    st_tmv[st_n - 1][TMV_CTU_LAST_BIT] = 1'b1;
  endfunction

  function automatic void stream_bad_framing(int sb, int row, bit first_row_bit);
    int beat;
    beat = st_first[sb] + row;
    if (first_row_bit) begin
      st_ref[beat][FIRST_ROW_BIT] = ~st_ref[beat][FIRST_ROW_BIT];
      st_ref[beat][HALF_BEAT_BITS + FIRST_ROW_BIT] = ~st_ref[beat][HALF_BEAT_BITS + FIRST_ROW_BIT];
    end else begin
      st_ref[beat][LAST_ROW_BIT] = ~st_ref[beat][LAST_ROW_BIT];
      st_ref[beat][HALF_BEAT_BITS + LAST_ROW_BIT] = ~st_ref[beat][HALF_BEAT_BITS + LAST_ROW_BIT];
    end
    st_bad_framing[sb] = 1'b1;
  endfunction

  function automatic int clamp(int value, int low, int high);
    return value < low ? low : (value > high ? high : value);
  endfunction

  function automatic int field(logic [CMD_BITS-1:0] word, int lsb);
    logic signed [MV_BITS-1:0] value;
    value = word[lsb +: MV_BITS];
    return int'(value);
  endfunction

  // Recover the unclipped refined vectors from win_mv to know which input rows
  // each window row is taken from. Clipped vectors leave that unknown.
  function automatic void derive_shifts(int sb, int v);
    int mv0x, mv0y, mv1y, out0x, out0y, dmvx, dmvy, s1y, dx0, dy0;
    logic [CMD_BITS-1:0] refined;
    logic [31:0] meta;
    refined = v == 0 ? st_mv[sb] : st_alt_mv[sb];
    meta = v == 0 ? st_meta[sb] : st_alt_meta[sb];
    mv0x = field(st_cmd[sb], CMD_MV0_X_LSB);
    mv0y = field(st_cmd[sb], CMD_MV0_Y_LSB);
    mv1y = field(st_cmd[sb], CMD_MV1_Y_LSB);
    out0x = field(refined, CMD_MV0_X_LSB);
    out0y = field(refined, CMD_MV0_Y_LSB);
    dmvx = out0x - mv0x;
    dmvy = out0y - mv0y;
    s1y = mv1y - dmvy;
    dx0 = (out0x >>> 4) - (mv0x >>> 4);
    dy0 = (out0y >>> 4) - (mv0y >>> 4);
    st_order_known[sb][v] = 1'b1;
    if (out0x == -131072 || out0x == 131071 || out0y == -131072 || out0y == 131071) begin
      st_order_known[sb][v] = 1'b0;
    end
    if (dmvx < -40 || dmvx > 40 || dmvy < -40 || dmvy > 40) begin
      st_order_known[sb][v] = 1'b0;
    end
    if (st_order_known[sb][v] && (dx0 != int'(meta[23:16]) - 8 || dy0 != int'(meta[31:24]) - 8)) begin
      note($sformatf("subblock %0d: meta.hex shift (%0d, %0d) differs from the one derived from mv.hex (%0d, %0d)",
                     sb, int'(meta[23:16]) - 8, int'(meta[31:24]) - 8, dx0, dy0));
      st_order_known[sb][v] = 1'b0;
    end
    st_luma_dy[sb][v][0] = dy0;
    st_luma_dy[sb][v][1] = (s1y >>> 4) - (mv1y >>> 4);
    st_chroma_dy[sb][v][0] = (out0y >>> 5) - (mv0y >>> 5);
    st_chroma_dy[sb][v][1] = (s1y >>> 5) - (mv1y >>> 5);
  endfunction

  function automatic void stream_prepare_body();
    int end_index;
    end_index = st_n - 1;
    for (int sb = st_n - 1; sb >= 0; sb--) begin
      if (st_cmd[sb][CMD_CTU_LAST_BIT]) begin
        end_index = sb;
      end
      st_ctu_end[sb] = end_index;
      st_choice[sb] = -1;
      derive_shifts(sb, 0);
      if (alt_active) begin
        derive_shifts(sb, 1);
      end
    end
  endfunction

  // Highest beat of its own window that window row 'row' is taken from
  function automatic int needed_row(int sb, int v, int row);
    int rows, above, list0, list1;
    if (row < st_luma[sb]) begin
      rows = st_luma[sb];
      list0 = clamp(row + st_luma_dy[sb][v][0], 0, rows - 1);
      list1 = clamp(row + st_luma_dy[sb][v][1], 0, rows - 1);
      above = 0;
    end else begin
      rows = st_chroma[sb];
      list0 = clamp(row - st_luma[sb] + st_chroma_dy[sb][v][0], 0, rows - 1);
      list1 = clamp(row - st_luma[sb] + st_chroma_dy[sb][v][1], 0, rows - 1);
      above = st_luma[sb];
    end
    return above + (list0 > list1 ? list0 : list1);
  endfunction

  // The simulator copies a task into every caller, so the large bodies run in
  // one server process each and their callers only post a request
  int    set_request = 0;
  int    set_served = 0;
  int    set_operation = 0;
  string set_name = "";
  int    set_first = 0;
  int    set_number = 0;

  initial begin : set_server
    forever begin
      wait (set_request != set_served);
      case (set_operation)
        0: load_set_body(set_name);
        1: stream_add_body(set_first, set_number);
        2: stream_prepare_body();
        default: stream_alternative_body();
      endcase
      set_served = set_request;
    end
  end

  task automatic set_call(input int operation, input string name, input int first, input int number);
    set_operation = operation;
    set_name = name;
    set_first = first;
    set_number = number;
    set_request++;
    wait (set_served == set_request);
  endtask

  task automatic load_set(input string name);
    set_call(0, name, 0, 0);
  endtask

  task automatic stream_add(input int first, input int count);
    set_call(1, "", first, count);
  endtask

  task automatic stream_prepare();
    set_call(2, "", 0, 0);
  endtask

  task automatic stream_alternative();
    set_call(3, "", 0, 0);
  endtask

  // traffic patterns
  int pat_on [4] = '{100, 100, 100, 100};
  int pat_stall [4] = '{0, 0, 0, 0};
  int pat_stall_min [4] = '{1, 1, 1, 1};
  int pat_stall_max [4] = '{1, 1, 1, 1};
  int pat_left [4] = '{0, 0, 0, 0};

  function automatic void set_pattern(int port, int on_percent, int stall_per_mille, int stall_min, int stall_max);
    pat_on[port] = on_percent;
    pat_stall[port] = stall_per_mille;
    pat_stall_min[port] = stall_min;
    pat_stall_max[port] = stall_max;
    pat_left[port] = 0;
  endfunction

  function automatic void all_ports_ready();
    for (int port = 0; port < 4; port++) begin
      set_pattern(port, 100, 0, 1, 1);
    end
  endfunction

  function automatic bit pattern_step(int port);
    if (pat_left[port] > 0) begin
      pat_left[port]--;
      return 1'b0;
    end
    if (pat_stall[port] > 0 && rand_below(1000) < pat_stall[port]) begin
      pat_left[port] = rand_range(pat_stall_min[port], pat_stall_max[port]) - 1;
      return 1'b0;
    end
    return rand_below(100) < pat_on[port];
  endfunction

  // core clock agents
  logic [2:0] core_sync = 3'b111;
  bit         core_checks = 1'b0;
  bit         stream_live = 1'b0;
  bit         restart_request = 1'b0;
  int         restart_ack = 0;
  int         cmd_limit = MAX_SUBBLOCKS;

  int cmd_count = 0;
  int ref_count = 0;
  int win_count = 0;
  int win_subblock = 0;
  int tmv_count = 0;

  // windows completely received and not yet completely sent
  localparam int IN_FLIGHT_LIMIT = 3;
  int ref_windows = 0;
  int in_flight_max = 0;
  bit win_hold = 1'b0;

  // counter mirrors since the last core reset
  int mirror_subblocks = 0;
  int mirror_stalls = 0;
  int mirror_eterm = 0;
  int mirror_frames = 0;

  longint cmd_cycle [MAX_SUBBLOCKS];
  longint ref_cycle [MAX_BEATS];

  // Window latency is judged only while win_ready and tmv_ready have stayed
  // at 1 since the stream started. The block cannot see a later stall, so a
  // window that leaves before one is held to the bound as well.
  bit     ready_held = 1'b0;
  int     stream_16x16 = 0;
  int     stream_latency_max = -1;
  int     stream_latency_count = 0;
  int     latency_max = -1;
  int     latency_count = 0;

  // reference hold state
  int  hold_cycles = 100;
  int  hold_left = 0;
  int  hold_extra = 0;
  int  hold_subblock = 0;
  int  holds_done = 0;
  int  holds_extended = 0;

  // output stability
  bit                   win_stalled = 1'b0;
  logic [BEAT_BITS-1:0] win_held_data = '0;
  logic [CMD_BITS-1:0]  win_held_mv = '0;
  bit                   tmv_stalled = 1'b0;
  logic [TMV_BITS-1:0]  tmv_held_data = '0;

  int mv_reported = -1;

  // transfers between the rst_n fall and the core reset
  int transfers_after_fall = 0;
  int rst_n_low_edges = -1;

  // first transfers after a core reset
  bit     watch_first_cmd = 1'b0;
  longint release_cycle = 0;

  // watchdog
  longint idle_cycles = 0;
  int     ahb_done_count = 0;
  int     ahb_done_seen = 0;

  function automatic string describe_beat(logic [BEAT_BITS-1:0] expected, logic [BEAT_BITS-1:0] actual);
    int half;
    for (int list = 0; list < 2; list++) begin
      half = list * HALF_BEAT_BITS;
      if (expected[half + FIRST_ROW_BIT] !== actual[half + FIRST_ROW_BIT] || expected[half + LAST_ROW_BIT] !== actual[half + LAST_ROW_BIT]) begin
        return $sformatf("list %0d framing bits (last, first) expected %b%b, got %b%b", list,
                         expected[half + LAST_ROW_BIT], expected[half + FIRST_ROW_BIT], actual[half + LAST_ROW_BIT], actual[half + FIRST_ROW_BIT]);
      end
      for (int c = 0; c < 23; c++) begin
        if (expected[half + 10 * c +: 10] !== actual[half + 10 * c +: 10]) begin
          return $sformatf("list %0d sample field %0d expected %0d, got %0d", list, c,
                           expected[half + 10 * c +: 10], actual[half + 10 * c +: 10]);
        end
      end
    end
    return "no difference";
  endfunction

  function automatic string describe_mv(logic [CMD_BITS-1:0] expected, logic [CMD_BITS-1:0] actual);
    return $sformatf("expected mv0 (%0d, %0d) mv1 (%0d, %0d) bits 95:72 %h, got mv0 (%0d, %0d) mv1 (%0d, %0d) bits 95:72 %h",
                     field(expected, 0), field(expected, 18), field(expected, 36), field(expected, 54), expected[95:72],
                     field(actual, 0), field(actual, 18), field(actual, 36), field(actual, 54), actual[95:72]);
  endfunction

  function automatic string describe_tmv(logic [TMV_BITS-1:0] expected, logic [TMV_BITS-1:0] actual);
    return $sformatf("expected %h, got %h (mv0 %0d,%0d mv1 %0d,%0d against %0d,%0d %0d,%0d)", expected, actual,
                     field(CMD_BITS'(actual[63:0]), 0), field(CMD_BITS'(actual[63:0]), 18),
                     field(CMD_BITS'(actual[127:64]), 0), field(CMD_BITS'(actual[127:64]), 18),
                     field(CMD_BITS'(expected[63:0]), 0), field(CMD_BITS'(expected[63:0]), 18),
                     field(CMD_BITS'(expected[127:64]), 0), field(CMD_BITS'(expected[127:64]), 18));
  endfunction

  function automatic void check_reset_outputs(bit in_reset);
    if (!core_checks) begin
      return;
    end
    if ((^{cmd_ready, ref_ready, win_valid, tmv_valid}) === 1'bx) begin
      fail($sformatf("unknown control output: cmd_ready %b ref_ready %b win_valid %b tmv_valid %b", cmd_ready, ref_ready, win_valid, tmv_valid));
    end
    if (in_reset && (cmd_ready || ref_ready || win_valid || tmv_valid)) begin
      fail($sformatf("port open while the core is in reset: cmd_ready %b ref_ready %b win_valid %b tmv_valid %b",
                     cmd_ready, ref_ready, win_valid, tmv_valid));
    end
  endfunction

  // A subblock accepted after a CTRL write completes must use the new setting.
  // One accepted earlier may use either, and its first output decides which.
  function automatic void choose_setting(int sb, bit alternative_matches, bit primary_matches);
    if (!alt_active) begin
      st_choice[sb] = 0;
    end else if (cmd_cycle[sb] > alt_after_cycle) begin
      st_choice[sb] = 1;
    end else begin
      st_choice[sb] = alternative_matches && !primary_matches ? 1 : 0;
    end
  endfunction

  function automatic void take_window_beat(int ref_before, bit in_reset);
    logic [BEAT_BITS-1:0] expected;
    logic [BEAT_BITS-1:0] actual;
    logic [CMD_BITS-1:0]  expected_mv;
    int sb, row, need, latency, v;

    if (core_checks && !in_reset && win_stalled) begin
      if (!win_valid) begin
        fail($sformatf("win_valid fell before win_ready (window beat %0d)", win_count));
      end else if (win_data !== win_held_data || win_mv !== win_held_mv) begin
        fail($sformatf("win_data or win_mv changed while win_ready was 0 (window beat %0d)", win_count));
      end
    end

    if (win_valid && win_count >= st_b) begin
      fail($sformatf("win_valid with no window beat expected (%0d of %0d received)", win_count, st_b));
    end else if (win_valid && win_ready) begin
      sb = win_subblock;
      row = win_count - st_first[sb];
      if (st_choice[sb] < 0) begin
        choose_setting(sb, win_mv === st_alt_mv[sb], win_mv === st_mv[sb]);
      end
      v = st_choice[sb];
      expected = v == 0 ? st_win[win_count] : st_alt_win[win_count];
      expected_mv = v == 0 ? st_mv[sb] : st_alt_mv[sb];
      actual = win_data;
      if (st_bad_framing[sb]) begin
        expected[LAST_ROW_BIT -: 2] = actual[LAST_ROW_BIT -: 2];
        expected[HALF_BEAT_BITS + LAST_ROW_BIT -: 2] = actual[HALF_BEAT_BITS + LAST_ROW_BIT -: 2];
      end
      if (actual !== expected) begin
        fail($sformatf("window beat %0d (subblock %0d, row %0d): %s", win_count, sb, row, describe_beat(expected, actual)));
      end
      if (win_mv !== expected_mv && mv_reported != sb) begin
        fail($sformatf("win_mv of subblock %0d row %0d: %s", sb, row, describe_mv(expected_mv, win_mv)));
        mv_reported = sb;
      end
      if (st_order_known[sb][v]) begin
        need = needed_row(sb, v, row);
        if (ref_before <= st_first[sb] + need) begin
          fail($sformatf("window row %0d of subblock %0d left before reference row %0d of its window was taken (%0d of its rows taken)",
                         row, sb, need, ref_before - st_first[sb] < 0 ? 0 : ref_before - st_first[sb]));
        end
      end
      if (row == 0 && st_cmd[sb][CMD_SIZE_LSB +: 2] == SIZE_16X16 && ready_held) begin
        // a window may start before its last rows arrive; that counts as 0
        latency = ref_before >= st_first[sb] + st_beats[sb] ? int'(cycle - ref_cycle[st_first[sb] + st_beats[sb] - 1]) : 0;
        if (latency > LATENCY_LIMIT) begin
          fail($sformatf("window latency: 16x16 subblock %0d of vector set %s (stream subblock %0d) sent its first window row %0d cycles after its last reference row was taken, over %0d",
                         st_set_index[sb], st_set[sb], sb, latency, LATENCY_LIMIT));
        end
        stream_latency_count++;
        latency_count++;
        if (latency > stream_latency_max) stream_latency_max = latency;
        if (latency > latency_max) latency_max = latency;
      end
      win_count++;
      total_window_beats++;
      if (row == st_beats[sb] - 1) begin
        win_subblock++;
        mirror_subblocks++;
        mirror_eterm += int'(v == 0 ? st_meta[sb][8] : st_alt_meta[sb][8]);
        total_subblocks++;
      end
    end

    if (win_valid && !win_ready && !in_reset) begin
      mirror_stalls++;
    end
    win_stalled = win_valid && !win_ready;
    win_held_data = win_data;
    win_held_mv = win_mv;
  endfunction

  function automatic void take_tmv(int cmd_before, bit in_reset);
    logic [TMV_BITS-1:0] expected;
    if (core_checks && !in_reset && tmv_stalled) begin
      if (!tmv_valid) begin
        fail($sformatf("tmv_valid fell before tmv_ready (entry %0d)", tmv_count));
      end else if (tmv_data !== tmv_held_data) begin
        fail($sformatf("tmv_data changed while tmv_ready was 0 (entry %0d)", tmv_count));
      end
    end

    if (tmv_valid && tmv_count >= st_n) begin
      fail($sformatf("tmv_valid with no refined pair expected (%0d of %0d received)", tmv_count, st_n));
    end else if (tmv_valid) begin
      if (cmd_before <= st_ctu_end[tmv_count]) begin
        fail($sformatf("refined pair %0d offered before command %0d, which closes its CTU, was accepted (%0d commands accepted)",
                       tmv_count, st_ctu_end[tmv_count], cmd_before));
      end
      if (tmv_ready) begin
        if (st_choice[tmv_count] < 0) begin
          choose_setting(tmv_count, tmv_data === st_alt_tmv[tmv_count], tmv_data === st_tmv[tmv_count]);
        end
        expected = st_choice[tmv_count] == 0 ? st_tmv[tmv_count] : st_alt_tmv[tmv_count];
        if (tmv_data !== expected) begin
          fail($sformatf("refined pair %0d: %s", tmv_count, describe_tmv(expected, tmv_data)));
        end
        tmv_count++;
        total_tmv++;
      end
    end

    tmv_stalled = tmv_valid && !tmv_ready;
    tmv_held_data = tmv_data;
  endfunction

  task automatic drive_cmd();
    if (!stream_live) begin
      cmd_valid <= 1'b0;
    end else if (cmd_valid && !cmd_ready) begin
      // hold the offer until it is taken
    end else if (cmd_count < st_n && cmd_count < cmd_limit && pattern_step(P_CMD)) begin
      cmd_valid <= 1'b1;
      cmd_data <= st_cmd[cmd_count];
    end else begin
      cmd_valid <= 1'b0;
    end
  endtask

  // Count the windows with a reference hold
  function automatic int holds_planned();
    int count = 0;
    for (int sb = 0; sb < st_n; sb++) begin
      count += int'(st_hold_row[sb] >= 0);
    end
    return count;
  endfunction

  // A hold stops the reference stream before a chosen row and keeps win_ready
  // at 1. The earlier windows must then leave, since a window may not wait for
  // a later subblock's reference window.
  task automatic drive_ref();
    int sb, row;
    if (!stream_live) begin
      ref_valid <= 1'b0;
      return;
    end
    if (ref_valid && !ref_ready) begin
      return;
    end
    if (hold_left > 0) begin
      hold_left--;
      if (hold_left == 0 && win_count < st_first[hold_subblock]) begin
        if (hold_extra < HOLD_EXTRA_LIMIT) begin
          if (hold_extra == 0) begin
            holds_extended++;
          end
          hold_extra++;
          hold_left = 1;
        end else begin
          fail($sformatf("window of subblock %0d still incomplete %0d cycles into a hold of the reference window of subblock %0d",
                         win_subblock, hold_cycles + hold_extra, hold_subblock));
        end
      end
      ref_valid <= 1'b0;
      return;
    end
    if (ref_count >= st_b) begin
      ref_valid <= 1'b0;
      return;
    end
    sb = st_subblock_of[ref_count];
    row = ref_count - st_first[sb];
    if (st_hold_row[sb] == row && !st_hold_done[sb] && !win_hold) begin
      st_hold_done[sb] = 1'b1;
      hold_subblock = sb;
      hold_left = hold_cycles;
      hold_extra = 0;
      holds_done++;
      ref_valid <= 1'b0;
      return;
    end
    if (pattern_step(P_REF)) begin
      ref_valid <= 1'b1;
      ref_data <= st_ref[ref_count];
    end else begin
      ref_valid <= 1'b0;
    end
  endtask

  function automatic void restart_stream();
    cmd_count = 0;
    ref_count = 0;
    win_count = 0;
    win_subblock = 0;
    tmv_count = 0;
    ref_windows = 0;
    hold_left = 0;
    hold_extra = 0;
    win_stalled = 1'b0;
    tmv_stalled = 1'b0;
    mv_reported = -1;
    ready_held = 1'b1;
    stream_latency_max = -1;
    stream_latency_count = 0;
    stream_16x16 = 0;
    for (int sb = 0; sb < st_n; sb++) begin
      stream_16x16 += int'(st_cmd[sb][CMD_SIZE_LSB +: 2] == SIZE_16X16);
    end
    stream_live = 1'b1;
    restart_ack++;
  endfunction

  always @(posedge clk) begin : core_agents
    bit in_reset, moved;
    int cmd_before, ref_before;

    cycle++;
    if (!rst_n && rst_n_low_edges < 0) begin
      rst_n_low_edges = 0;
      transfers_after_fall = 0;
    end else if (rst_n) begin
      rst_n_low_edges = -1;
    end
    in_reset = !core_sync[2];
    core_sync = {core_sync[1:0], rst_n};
    moved = 1'b0;

    check_reset_outputs(in_reset);

    if (restart_request) begin
      restart_request = 1'b0;
      restart_stream();
    end

    // commands
    cmd_before = cmd_count;
    if (cmd_valid && cmd_ready) begin
      if (watch_first_cmd) begin
        $display("  first command after the core reset taken %0d cycles after the core left reset", cycle - release_cycle);
        watch_first_cmd = 1'b0;
      end
      cmd_cycle[cmd_count] = cycle;
      cmd_count++;
      moved = 1'b1;
    end else if (watch_first_cmd && cmd_ready) begin
      fail("cmd_ready rose after the core reset but no command was taken");
      watch_first_cmd = 1'b0;
    end

    // reference rows
    ref_before = ref_count;
    if (ref_valid && ref_ready) begin
      if (core_checks && cmd_before <= st_subblock_of[ref_count]) begin
        fail($sformatf("reference row %0d of subblock %0d taken before its command (%0d commands accepted)",
                       ref_count - st_first[st_subblock_of[ref_count]], st_subblock_of[ref_count], cmd_before));
      end
      ref_cycle[ref_count] = cycle;
      if (ref_count == st_first[st_subblock_of[ref_count]] + st_beats[st_subblock_of[ref_count]] - 1) begin
        ref_windows++;
        if (st_bad_framing[st_subblock_of[ref_count]]) begin
          mirror_frames++;
        end
      end
      ref_count++;
      moved = 1'b1;
    end

    if (!win_ready || !tmv_ready) begin
      ready_held = 1'b0;
    end

    // outputs, judged only once reset has acted
    if (core_checks) begin
      if ((win_valid && win_ready) || (tmv_valid && tmv_ready)) begin
        moved = 1'b1;
      end
      take_window_beat(ref_before, in_reset);
      take_tmv(cmd_before, in_reset);

      // check the subblocks in flight
      if (ref_windows - win_subblock > in_flight_max) begin
        in_flight_max = ref_windows - win_subblock;
      end
      if (ref_windows - win_subblock > IN_FLIGHT_LIMIT) begin
        fail($sformatf("%0d reference windows completely received and only %0d windows sent, over %0d subblocks in flight",
                       ref_windows, win_subblock, IN_FLIGHT_LIMIT));
      end
    end

    // next cycle
    drive_cmd();
    drive_ref();
    win_ready <= ((hold_left > 0) || pattern_step(P_WIN)) && !win_hold;
    tmv_ready <= pattern_step(P_TMV);

    // core reset entry and exit, as the three-flop synchronizer sees them
    if (rst_n_low_edges >= 0) begin
      transfers_after_fall += (cmd_valid && cmd_ready) + (ref_valid && ref_ready) + (win_valid && win_ready) + (tmv_valid && tmv_ready);
    end
    if (!in_reset && !core_sync[2]) begin
      core_checks = 1'b1;
      core_resets++;
      stream_live = 1'b0;
      cmd_valid <= 1'b0;
      ref_valid <= 1'b0;
      mirror_subblocks = 0;
      mirror_stalls = 0;
      mirror_eterm = 0;
      mirror_frames = 0;
      win_stalled = 1'b0;
      tmv_stalled = 1'b0;
    end
    if (in_reset && core_sync[2]) begin
      release_cycle = cycle;
      watch_first_cmd = stream_live && cmd_valid && core_resets > 1;
    end

    // watchdog
    if (moved || ahb_done_count != ahb_done_seen) begin
      idle_cycles = 0;
      ahb_done_seen = ahb_done_count;
    end else begin
      idle_cycles++;
    end
    if (idle_cycles > IDLE_LIMIT) begin
      fatal($sformatf("watchdog: nothing moved for %0d cycles (commands %0d/%0d, reference beats %0d/%0d, window beats %0d/%0d, refined pairs %0d/%0d)",
                      IDLE_LIMIT, cmd_count, st_n, ref_count, st_b, win_count, st_b, tmv_count, st_n));
    end
    if (cycle > cycle_budget) begin
      fatal($sformatf("run exceeded its budget of %0d clk cycles", cycle_budget));
    end
    if (error_count > ERROR_LIMIT) begin
      finish_bench();
    end
  end

  // Port controls are registered, so they may only change on a rising clk edge
  always @(cmd_ready or ref_ready or win_valid or tmv_valid) begin
    if (core_checks && $realtime != last_clk_rise) begin
      fail($sformatf("a core port control changed between clk edges: cmd_ready %b ref_ready %b win_valid %b tmv_valid %b",
                     cmd_ready, ref_ready, win_valid, tmv_valid));
    end
  end

  // fabric clock monitor
  bit          ahb_checks = 1'b0;
  bit          hresetn_sampled = 1'b0;
  longint      hcycle = 0;
  logic        edge_hreadyout = 1'b1;
  logic        edge_hresp = 1'b0;
  logic [31:0] edge_hrdata = '0;
  logic        edge_hresetn = 1'b0;

  // Bus values as the slave saw them on the last rising edge. The master
  // drives HCLK_SKEW after the edge, because a process resumed by the edge
  // may otherwise update inputs before the DUT samples them.
  always @(posedge hclk) begin : fabric_monitor
    hcycle++;
    edge_hreadyout = ahb_hreadyout;
    edge_hresp = ahb_hresp;
    edge_hrdata = ahb_hrdata;
    edge_hresetn = hresetn;
    if (ahb_checks && (^{ahb_hreadyout, ahb_hresp}) === 1'bx) begin
      fail($sformatf("unknown AHB output: hreadyout %b hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (ahb_checks && !hresetn_sampled && (ahb_hreadyout !== 1'b1 || ahb_hresp !== 1'b0)) begin
      fail($sformatf("during hresetn, hreadyout is %b and hresp %b", ahb_hreadyout, ahb_hresp));
    end
    if (!hresetn) begin
      ahb_checks = 1'b1;
    end
    hresetn_sampled = hresetn;
  end

  // AHB-Lite master
  logic [31:0] ahb_rdata = '0;
  bit          ahb_error = 1'b0;
  bit          ahb_error_in_wait = 1'b0;
  bit          ahb_abandoned = 1'b0;
  int          ahb_waits = 0;
  int          ahb_address_count = 0;
  longint      ahb_address_cycle = 0;
  longint      ahb_done_cycle = 0;
  longint      ahb_address_hcycle = 0;
  longint      ahb_done_hcycle = 0;
  realtime     ahb_done_time = 0.0;
  realtime     rst_rise_time = 0.0;

  function automatic string reg_name(logic [11:0] address);
    case (address)
      REG_CTRL: return "CTRL";
      REG_STATUS: return "STATUS";
      REG_SUBBLOCKS: return "SUBBLOCKS";
      REG_ETERM: return "ETERM";
      REG_STALLS: return "STALLS";
      REG_FRAME_ERRORS: return "FRAME_ERRORS";
      default: return $sformatf("offset 0x%03h", address);
    endcase
  endfunction

  task automatic ahb_idle();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b0;
    ahb_hsize = 3'd2;
  endtask

  task automatic hclk_step();
    @(posedge hclk);
    #(HCLK_SKEW);
  endtask

  task automatic hclk_steps(input int count);
    repeat (count) hclk_step();
  endtask

  // One transfer, address phase driven at once. A transfer caught by hresetn
  // is abandoned, as AHB allows.
  logic [11:0] request_address = '0;
  bit          request_write = 1'b0;
  logic [2:0]  request_size = 3'd2;
  logic [31:0] request_wdata = '0;
  int          ahb_request = 0;
  int          ahb_served = 0;

  initial begin : ahb_master
    forever begin
      wait (ahb_request != ahb_served);
      ahb_transfer(request_address, request_write, request_size, request_wdata);
      ahb_served = ahb_request;
    end
  end

  task automatic ahb_access(input logic [11:0] address, input bit write, input logic [2:0] size, input logic [31:0] wdata);
    request_address = address;
    request_write = write;
    request_size = size;
    request_wdata = wdata;
    ahb_request++;
    wait (ahb_served == ahb_request);
  endtask

  task automatic ahb_transfer(input logic [11:0] address, input bit write, input logic [2:0] size, input logic [31:0] wdata);
    ahb_rdata = '0;
    ahb_error = 1'b0;
    ahb_error_in_wait = 1'b0;
    ahb_abandoned = 1'b0;
    ahb_waits = 0;
    if ($realtime == last_hclk_rise) begin
      #(HCLK_SKEW);
    end
    ahb_hsel = 1'b1;
    ahb_haddr = address;
    ahb_htrans = 2'b10;
    ahb_hwrite = write;
    ahb_hsize = size;

    // address phase
    do begin
      hclk_step();
      if (!edge_hresetn) begin
        ahb_abandoned = 1'b1;
        ahb_idle();
        return;
      end
    end while (!edge_hreadyout);
    ahb_address_count++;
    ahb_address_cycle = cycle;
    ahb_address_hcycle = hcycle;
    ahb_idle();
    ahb_hwdata = write ? wdata : 32'd0;

    // data phase
    forever begin
      hclk_step();
      if (!edge_hresetn) begin
        ahb_abandoned = 1'b1;
        return;
      end
      if (edge_hreadyout) begin
        break;
      end
      ahb_waits++;
      ahb_error_in_wait = ahb_error_in_wait || edge_hresp;
      if (ahb_waits > AHB_WAIT_LIMIT) begin
        fatal($sformatf("AHB %s of %s hangs: more than %0d wait states", write ? "write" : "read", reg_name(address), AHB_WAIT_LIMIT));
      end
    end
    ahb_rdata = edge_hrdata;
    ahb_error = edge_hresp;
    ahb_done_cycle = cycle;
    ahb_done_hcycle = hcycle;
    ahb_done_time = $realtime;
    ahb_done_count++;
  endtask

  function automatic bit ahb_okay(string what);
    if (ahb_abandoned) begin
      fail($sformatf("%s: transfer abandoned with hresetn high", what));
      return 1'b0;
    end
    if (ahb_error || ahb_error_in_wait) begin
      fail($sformatf("%s: ERROR response", what));
      return 1'b0;
    end
    return 1'b1;
  endfunction

  task automatic reg_read(input logic [11:0] address, output logic [31:0] data);
    ahb_access(address, 1'b0, 3'd2, 32'd0);
    void'(ahb_okay($sformatf("read of %s", reg_name(address))));
    data = ahb_rdata;
  endtask

  task automatic reg_expect(input logic [11:0] address, input logic [31:0] expected, input string context_text);
    logic [31:0] data;
    reg_read(address, data);
    if (data !== expected) begin
      fail($sformatf("%s: %s reads 0x%08h, expected 0x%08h", context_text, reg_name(address), data, expected));
    end
  endtask

  task automatic reg_write(input logic [11:0] address, input logic [31:0] data);
    ahb_access(address, 1'b1, 3'd2, data);
    void'(ahb_okay($sformatf("write of %s", reg_name(address))));
  endtask

  // CTRL write, which must hold hreadyout low until the core has the value
  task automatic ctrl_write(input logic [31:0] data);
    reg_write(REG_CTRL, data);
    if (ahb_waits == 0) begin
      fail($sformatf("CTRL write of 0x%0h completed with no wait state while the core was running", data));
    end
    $display("  CTRL <= 0x%0h, %0d wait states", data, ahb_waits);
  endtask

  function automatic int mirror_of(logic [11:0] address);
    case (address)
      REG_SUBBLOCKS: return mirror_subblocks;
      REG_STALLS: return mirror_stalls;
      REG_ETERM: return mirror_eterm;
      REG_FRAME_ERRORS: return mirror_frames;
      default: return 0;
    endcase
  endfunction

  // Counter read while traffic runs: the snapshot lies between the bench's
  // counts before the address phase and after the response
  task automatic counter_read_bounded(input logic [11:0] address);
    int low, high;
    logic [31:0] data;
    low = mirror_of(address);
    reg_read(address, data);
    hclk_step();
    high = mirror_of(address);
    if (int'(data) < low || int'(data) > high) begin
      fail($sformatf("%s read %0d during traffic, the bench counted %0d before and %0d after", reg_name(address), data, low, high));
    end
  endtask

  task automatic counters_expect(input string context_text);
    reg_expect(REG_SUBBLOCKS, 32'(mirror_subblocks), context_text);
    reg_expect(REG_ETERM, 32'(mirror_eterm), context_text);
    reg_expect(REG_STALLS, 32'(mirror_stalls), context_text);
    reg_expect(REG_FRAME_ERRORS, 32'(mirror_frames), context_text);
    reg_expect(REG_STATUS, 32'h0, context_text);
    $display("  counters: SUBBLOCKS %0d, ETERM %0d, STALLS %0d, FRAME_ERRORS %0d", mirror_subblocks, mirror_eterm, mirror_stalls, mirror_frames);
  endtask

  // sequencing tasks
  task automatic wait_clk(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_hclk(input int count);
    hclk_steps(count);
  endtask

  // The agents read the stream only while it is live, so a stream is rebuilt
  // only after it has drained or while the core is in reset
  task automatic stream_start();
    int ack;
    stream_prepare();
    ack = restart_ack;
    restart_request = 1'b1;
    while (restart_ack == ack) begin
      @(posedge clk);
    end
  endtask

  function automatic bit drained();
    return cmd_count == st_n && ref_count == st_b && win_count == st_b && tmv_count == st_n;
  endfunction

  task automatic wait_drained(input string what);
    while (!drained()) begin
      @(posedge clk);
    end
    wait_clk(40);
    $display("%s: %0d subblocks checked (%0d window beats, %0d refined pairs)", what, st_n, st_b, st_n);
    if (stream_latency_count > 0) begin
      $display("%s: window latency at most %0d cycles on %0d of %0d 16x16 subblocks, judged with win_ready and tmv_ready at 1",
               what, stream_latency_max, stream_latency_count, stream_16x16);
    end
  endtask

  task automatic stream_stop();
    stream_live = 1'b0;
    @(posedge clk);
  endtask

  task automatic run_set(input string name, input logic [31:0] ctrl_value);
    stream_stop();
    load_set(name);
    expect_set_ctrl(ctrl_value);
    stream_clear();
    stream_add(0, lib_n);
    stream_start();
  endtask

  task automatic wait_core_idle_status();
    logic [31:0] status;
    for (int tries = 0; tries < 30; tries++) begin
      reg_read(REG_STATUS, status);
      if (!status[1]) begin
        return;
      end
    end
    fail("STATUS.CORE_RESET still 1 long after rst_n rose");
  endtask

  task automatic initial_resets();
    rst_n = 1'b0;
    hresetn = 1'b0;
    fork
      begin
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(0.37 * period_ns);
        rst_n = 1'b1;
      end
      begin
        repeat (FABRIC_RESET_CYCLES) @(posedge hclk);
        #(HCLK_SKEW);
        hresetn = 1'b1;
      end
    join
    wait_clk(4);
    wait_hclk(4);
    $display("reset: rst_n low for %0d clk cycles, hresetn low for %0d hclk cycles", CORE_RESET_CYCLES, FABRIC_RESET_CYCLES);
  endtask

  // runs
  task automatic run_workload();
    real interval;
    int skip_first, skip_last, last;
    cycle_budget = 30000;
    all_ports_ready();
    run_set("workload", 32'h3);
    for (int sb = 0; sb < lib_n; sb++) begin
      if (lib_cmd[sb][CMD_SIZE_LSB +: 2] != SIZE_16X16) fatal("vector set workload holds a subblock that is not 16x16");
      if (lib_meta[sb][8]) fatal("vector set workload holds an early termination");
    end
    wait_drained("workload");
    counters_expect("after the workload");

    // steady state leaves out the queue fill at the start and the tail
    skip_first = 8;
    skip_last = 4;
    last = st_n - 1 - skip_last;
    if (last - skip_first < 8) fatal("workload too short to measure");
    interval = real'(cmd_cycle[last] - cmd_cycle[skip_first]) / real'(last - skip_first);
    $display("workload: commands %0d to %0d accepted %0d cycles apart on average", skip_first, last, int'(interval));
    $display("FIGURE subblock_cycles %0.2f", interval);
    if (interval > 64.0) fail($sformatf("one 16x16 subblock every %0.2f cycles, over 64", interval));
    latency_judged_expect("workload");

    // Mark the end of the fully searched set, which alone gives the activity for power
    $display("FIGURE workload_end_ns %0.1f", $realtime);

    // mixed sizes and early terminations at the reset setting, at full rate
    run_set("mixed", 32'h3);
    $display("mixed: %0d subblocks, %0d of them 16x16, %0d end early", lib_n, stream_16x16, lib_eterm_count());
    if (lib_eterm_count() == 0 || stream_16x16 == 0) fatal("vector set mixed holds no early termination or no 16x16 subblock");
    wait_drained("mixed");
    if (mirror_eterm != lib_eterm_count()) fail("bench ETERM count differs from the mixed set");
    counters_expect("after the mixed set");
    latency_judged_expect("mixed");
    $display("FIGURE window_latency_cycles %0d", latency_max);
  endtask

  // Every 16x16 window of a full-rate stream must have been judged
  task automatic latency_judged_expect(input string what);
    if (stream_latency_count != stream_16x16) begin
      fail($sformatf("%s: window latency judged on %0d of %0d 16x16 subblocks, win_ready or tmv_ready fell", what,
                     stream_latency_count, stream_16x16));
    end
  endtask

  task automatic run_sizes();
    cycle_budget = 40000;
    set_pattern(P_CMD, 70, 8, 40, 160);
    set_pattern(P_REF, 75, 5, 5, 40);
    set_pattern(P_WIN, 65, 10, 5, 60);
    set_pattern(P_TMV, 55, 10, 5, 80);
    cmd_limit = 10;
    run_set("sizes", 32'h3);

    // hold a command back while its window is offered
    for (int held = 10; held < st_n; held += 15) begin
      int offered;
      cmd_limit = held;
      offered = 0;
      while (offered < 50 && ref_count <= st_first[held]) begin
        @(posedge clk);
        offered = (ref_valid && ref_count == st_first[held]) ? offered + 1 : 0;
      end
      $display("sizes: window %0d offered for 50 cycles ahead of its command", held);
    end
    cmd_limit = MAX_SUBBLOCKS;
    wait_drained("sizes");
    counters_expect("after the sizes set");
  endtask

  task automatic run_eterm();
    cycle_budget = 30000;
    set_pattern(P_CMD, 90, 0, 1, 1);
    set_pattern(P_REF, 90, 0, 1, 1);
    set_pattern(P_WIN, 85, 0, 1, 1);
    set_pattern(P_TMV, 80, 0, 1, 1);
    run_set("eterm", 32'h3);
    $display("eterm: %0d of %0d subblocks end early", lib_eterm_count(), lib_n);
    wait_drained("eterm");
    if (mirror_eterm != lib_eterm_count()) fail("bench ETERM count differs from the set");
    counters_expect("after the eterm set");

    // exact ties, where any error in a tied cost moves the refined vectors
    run_set("ties", 32'h3);
    if (lib_eterm_count() != 0) fatal("vector set ties holds an early termination");
    wait_drained("ties");
    counters_expect("after the ties set");
  endtask

  task automatic run_ctrl();
    cycle_budget = 40000;
    set_pattern(P_CMD, 90, 0, 1, 1);
    set_pattern(P_REF, 90, 0, 1, 1);
    set_pattern(P_WIN, 80, 0, 1, 1);
    set_pattern(P_TMV, 80, 0, 1, 1);
    reg_expect(REG_CTRL, 32'h3, "after reset");

    // early termination off
    stream_stop();
    load_set("eterm_off");
    expect_set_ctrl(32'h1);
    ctrl_write(32'h1);
    reg_expect(REG_CTRL, 32'h1, "after writing 0x1");
    stream_clear();
    stream_add(0, lib_n);
    stream_start();
    wait_drained("ctrl 0x1, eterm_off");
    reg_expect(REG_CTRL, 32'h1, "after eterm_off");

    // refinement off, with bits 31:2 set in the write
    stream_stop();
    load_set("refine_off");
    expect_set_ctrl(32'h2);
    ctrl_write(32'hffff_fff2);
    reg_expect(REG_CTRL, 32'h2, "after writing 0xfffffff2");
    stream_clear();
    stream_add(0, lib_n);
    stream_start();
    wait_drained("ctrl 0x2, refine_off");

    ctrl_write(32'h3);
    reg_expect(REG_CTRL, 32'h3, "after writing 0x3");

    // CTRL write in mid-traffic, the sizes set against refine_off
    stream_stop();
    load_set("sizes");
    expect_set_ctrl(32'h3);
    stream_clear();
    stream_add(0, lib_n);
    load_set("refine_off");
    stream_alternative();
    stream_start();
    while (cmd_count < 12) @(posedge clk);
    reg_write(REG_CTRL, 32'h2);
    alt_after_cycle = ahb_done_cycle;
    $display("  CTRL <= 0x2 in mid-traffic: completed at clk cycle %0d with %0d commands accepted", ahb_done_cycle, cmd_count);
    wait_drained("ctrl 0x3 to 0x2 in mid-traffic");
    begin
      int old_setting, new_setting, late;
      old_setting = 0;
      new_setting = 0;
      late = 0;
      for (int sb = 0; sb < st_n; sb++) begin
        old_setting += st_choice[sb] == 0;
        new_setting += st_choice[sb] == 1;
        late += cmd_cycle[sb] > alt_after_cycle;
      end
      $display("ctrl: %0d subblocks used 0x3 and %0d used 0x2; %0d were accepted after the write and must use 0x2", old_setting, new_setting, late);
      if (late == 0 || late == st_n) fail("the mid-traffic CTRL write did not fall inside the stream");
    end
    ctrl_write(32'h3);
    counters_expect("after the CTRL run");
  endtask

  task automatic run_backpressure();
    cycle_budget = 80000;
    set_pattern(P_CMD, 60, 15, 20, 150);
    set_pattern(P_REF, 70, 10, 20, 120);
    set_pattern(P_WIN, 55, 15, 30, 200);
    set_pattern(P_TMV, 40, 10, 150, 600);
    hold_cycles = 100;
    stream_stop();
    load_set("workload");
    expect_set_ctrl(32'h3);
    stream_clear();
    stream_add(0, lib_n);
    for (int sb = 2; sb < st_n; sb += 4) begin
      st_hold_row[sb] = 22;
    end
    stream_start();

    // Hold win_ready low after a reference hold has emptied the block, until
    // a reference window waits at the port, so that the limit of subblocks
    // in flight binds
    while (holds_done < 6 || hold_left > 0) @(posedge clk);
    win_hold = 1'b1;
    begin
      int refused, held, received, sent;
      refused = 0;
      held = 0;
      while (refused < STALL_DETECT_CYCLES) begin
        @(posedge clk);
        held++;
        refused = (ref_valid && !ref_ready) ? refused + 1 : 0;
        if (ref_count == st_b) fatal("backpressure: every reference beat was taken with win_ready held low");
      end
      received = ref_windows;
      sent = win_subblock;
      win_hold = 1'b0;
      $display("backpressure: win_ready held low for %0d cycles, until the block stopped taking reference rows with %0d windows received and %0d sent",
               held, received, sent);
    end

    // Hold every later window as well, before luma row 12, the last luma row
    // or chroma row 5 in turn. The eight window slots are reused in rotation
    // and each keeps its own count of written rows, so the holds must reach
    // every slot, with the slot's old window still in its banks.
    begin
      int first;
      first = st_subblock_of[ref_count] + 1;
      if (st_n - first < 2 * SLOTS) fatal($sformatf("backpressure: only %0d windows left to hold in every slot", st_n - first));
      for (int sb = first; sb < st_n; sb++) begin
        if (st_hold_row[sb] < 0) begin
          case ((sb - first) % 3)
            0: st_hold_row[sb] = 12;
            1: st_hold_row[sb] = st_luma[sb] - 1;
            default: st_hold_row[sb] = st_luma[sb] + 5;
          endcase
        end
      end
      $display("backpressure: holds added in subblocks %0d to %0d, %0d reference holds planned in all", first, st_n - 1, holds_planned());
    end

    wait_drained("backpressure");
    $display("backpressure: %0d reference holds of %0d cycles, %0d needed more time for earlier windows",
             holds_done, hold_cycles, holds_extended);
    if (holds_done != holds_planned()) fail($sformatf("backpressure: %0d of %0d planned reference holds took place", holds_done, holds_planned()));
    $display("backpressure: at most %0d subblocks in flight", in_flight_max);
    counters_expect("after backpressure");
  endtask

  task automatic run_ahb();
    logic [11:0] unmapped [6];
    logic [31:0] first, second;
    int next;
    bit done;
    cycle_budget = 40000;

    // reset values
    reg_expect(REG_CTRL, 32'h3, "reset value");
    reg_expect(REG_STATUS, 32'h0, "reset value");
    reg_expect(REG_SUBBLOCKS, 32'h0, "reset value");
    reg_expect(REG_ETERM, 32'h0, "reset value");
    reg_expect(REG_STALLS, 32'h0, "reset value");
    reg_expect(REG_FRAME_ERRORS, 32'h0, "reset value");
    reg_expect(REG_STATUS, 32'h0, "after counter reads");
    $display("ahb: reset values checked");

    // unmapped reads and ignored writes, OKAY with no wait state
    unmapped = '{12'h018, 12'h01c, 12'h020, 12'h100, 12'h7fc, 12'hffc};
    foreach (unmapped[i]) begin
      reg_expect(unmapped[i], 32'h0, "unmapped read");
      if (ahb_waits != 0) fail($sformatf("read of unmapped %s took %0d wait states", reg_name(unmapped[i]), ahb_waits));
      reg_write(unmapped[i], 32'h0);
      if (ahb_waits != 0) fail($sformatf("write of unmapped %s took %0d wait states", reg_name(unmapped[i]), ahb_waits));
    end
    for (logic [11:0] address = REG_STATUS; address <= REG_FRAME_ERRORS; address += 4) begin
      reg_write(address, 32'hffff_ffff);
      if (ahb_waits != 0) fail($sformatf("write of read-only %s took %0d wait states", reg_name(address), ahb_waits));
    end
    reg_expect(REG_CTRL, 32'h3, "after writes to unmapped and read-only offsets");
    reg_expect(REG_STATUS, 32'h0, "after writes to read-only offsets");
    reg_expect(REG_SUBBLOCKS, 32'h0, "after writes to read-only offsets");
    reg_expect(REG_STALLS, 32'h0, "after writes to read-only offsets");
    $display("ahb: unmapped and read-only offsets checked");

    // byte, halfword and doubleword transfers get a two-cycle ERROR
    for (int kind = 0; kind < 6; kind++) begin
      logic [11:0] address;
      logic [2:0] size;
      bit write;
      address = kind < 3 ? REG_CTRL : (kind == 3 ? REG_SUBBLOCKS : (kind == 4 ? REG_STALLS : 12'h018));
      size = (kind % 3 == 0) ? 3'd0 : ((kind % 3 == 1) ? 3'd1 : 3'd3);
      write = kind < 3;
      ahb_access(address, write, size, 32'h0);
      if (ahb_abandoned || !ahb_error || !ahb_error_in_wait || ahb_waits != 1) begin
        fail($sformatf("%s of %s with hsize %0d: expected a two-cycle ERROR, got hresp %b after %0d wait states (ERROR in wait %b)",
                       write ? "write" : "read", reg_name(address), size, ahb_error, ahb_waits, ahb_error_in_wait));
      end
    end
    reg_expect(REG_CTRL, 32'h3, "after ERROR transfers");
    reg_expect(REG_STATUS, 32'h0, "after ERROR transfers");
    $display("ahb: ERROR responses checked");

    // IDLE and BUSY transfers, and a transfer with hsel low, are ignored
    hclk_step();
    ahb_hsel = 1'b1;
    ahb_haddr = REG_CTRL;
    ahb_htrans = 2'b00;
    ahb_hwrite = 1'b1;
    ahb_hsize = 3'd2;
    hclk_step();
    ahb_hwdata = 32'h0;
    ahb_htrans = 2'b01;
    hclk_step();
    ahb_hsel = 1'b0;
    ahb_htrans = 2'b10;
    hclk_step();
    ahb_idle();
    for (int i = 0; i < 3; i++) begin
      hclk_step();
      if (!edge_hreadyout) fail("hreadyout fell for an IDLE, BUSY or unselected transfer");
    end
    reg_expect(REG_CTRL, 32'h3, "after IDLE, BUSY and unselected writes");
    $display("ahb: IDLE, BUSY and unselected transfers checked");

    // traffic with one badly framed window and counter reads while it runs
    set_pattern(P_CMD, 85, 0, 1, 1);
    set_pattern(P_REF, 85, 0, 1, 1);
    set_pattern(P_WIN, 50, 10, 5, 30);
    set_pattern(P_TMV, 70, 0, 1, 1);
    stream_stop();
    load_set("small");
    expect_set_ctrl(32'h3);
    stream_clear();
    stream_add(0, lib_n);
    stream_add(0, lib_n);
    stream_bad_framing(2, 3, 1'b0);
    stream_start();
    done = 1'b0;
    fork
      begin
        wait_drained("ahb traffic");
        done = 1'b1;
      end
      begin
        next = 0;
        while (!done) begin
          counter_read_bounded(next % 2 == 0 ? REG_SUBBLOCKS : REG_STALLS);
          next++;
          wait_hclk(rand_range(0, 6));
        end
        $display("ahb: %0d counter reads during traffic", next);
      end
    join
    if (mirror_frames != 1) fail("bench did not send its badly framed window");
    counters_expect("after traffic with one badly framed window");

    // two reads with no event between them agree
    reg_read(REG_STALLS, first);
    reg_read(REG_STALLS, second);
    if (first !== second) fail($sformatf("two STALLS reads with no stall between them return %0d and %0d", first, second));

    // back-to-back transfers
    ahb_burst_check();
    reg_expect(REG_CTRL, 32'h3, "after back-to-back transfers");
    reg_expect(REG_STATUS, 32'h0, "after back-to-back transfers");
  endtask

  // Pipelined transfers: each address phase overlaps the previous data phase
  task automatic ahb_burst_check();
    logic [11:0] address [12];
    bit          write [12];
    logic [2:0]  size [12];
    logic [31:0] wdata [12];
    logic [31:0] expected [12];
    bit          error_expected [12];
    logic [31:0] rdata [12];
    bit          error [12];
    int          waits [12];
    int issue, data_phase;

    address = '{REG_CTRL, REG_CTRL, REG_STATUS, REG_SUBBLOCKS, 12'h018, REG_CTRL, REG_CTRL, REG_FRAME_ERRORS, REG_ETERM, REG_CTRL, REG_CTRL, REG_STALLS};
    write = '{1, 0, 0, 0, 0, 0, 1, 0, 1, 1, 0, 0};
    size = '{3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd0, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2, 3'd2};
    wdata = '{32'h1, 0, 0, 0, 0, 0, 32'h2, 0, 32'h5, 32'h3, 0, 0};
    expected = '{0, 32'h1, 32'h0, 32'(mirror_subblocks), 32'h0, 0, 0, 32'(mirror_frames), 0, 0, 32'h3, 32'(mirror_stalls)};
    error_expected = '{0, 0, 0, 0, 0, 1, 0, 0, 0, 0, 0, 0};
    for (int i = 0; i < 12; i++) begin
      waits[i] = 0;
      rdata[i] = '0;
      error[i] = 1'b0;
    end

    hclk_step();
    issue = 0;
    data_phase = -1;
    ahb_hsel = 1'b1;
    ahb_haddr = address[0];
    ahb_htrans = 2'b10;
    ahb_hwrite = write[0];
    ahb_hsize = size[0];
    forever begin
      hclk_step();
      if (edge_hreadyout) begin
        if (data_phase >= 0) begin
          rdata[data_phase] = edge_hrdata;
          error[data_phase] = edge_hresp;
        end
        data_phase = issue < 12 ? issue : -1;
        if (data_phase >= 0) begin
          ahb_hwdata = write[data_phase] ? wdata[data_phase] : 32'h0;
        end
        issue++;
        if (issue < 12) begin
          ahb_haddr = address[issue];
          ahb_hwrite = write[issue];
          ahb_hsize = size[issue];
        end else begin
          ahb_idle();
        end
        if (data_phase < 0) begin
          break;
        end
      end else begin
        waits[data_phase]++;
        if (waits[data_phase] > AHB_WAIT_LIMIT) fatal("back-to-back AHB transfers hang");
      end
    end
    ahb_done_count++;

    for (int i = 0; i < 12; i++) begin
      if (error[i] != error_expected[i]) begin
        fail($sformatf("back-to-back transfer %0d (%s %s): hresp %b, expected %b", i, write[i] ? "write" : "read", reg_name(address[i]), error[i], error_expected[i]));
      end else if (!write[i] && !error[i] && rdata[i] !== expected[i]) begin
        fail($sformatf("back-to-back transfer %0d: %s reads 0x%08h, expected 0x%08h", i, reg_name(address[i]), rdata[i], expected[i]));
      end
    end
    $display("ahb: %0d back-to-back transfers checked, CTRL writes took %0d, %0d and %0d wait states", 12, waits[0], waits[6], waits[9]);
  endtask

  // Core reset pulse at minimum length, with the register checks the core
  // reset calls for and an optional CTRL write issued just before it
  task automatic core_reset_pulse(input string label, input real phase, input bit with_write, input logic [31:0] ctrl_value,
                                  input string next_set, input logic [31:0] next_ctrl);
    realtime fall_time;
    realtime write_done;
    bit write_busy;
    int resets_before;
    logic [31:0] status, counter;

    write_busy = with_write;
    resets_before = core_resets;
    fall_time = 0.0;
    fork
      begin
        if (with_write) begin
          ahb_access(REG_CTRL, 1'b1, 3'd2, ctrl_value);
          write_done = ahb_done_time;
          void'(ahb_okay($sformatf("%s: CTRL write issued just before the reset", label)));
          $display("  CTRL <= 0x%0h across the reset: %0d wait states", ctrl_value, ahb_waits);
          write_busy = 1'b0;
        end
      end
      begin
        int seen;
        seen = ahb_address_count;
        if (with_write) begin
          wait (ahb_address_count != seen);
        end
        @(posedge clk);
        #(phase * period_ns);
        rst_n = 1'b0;
        fall_time = $realtime;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(phase * period_ns);
        rst_n = 1'b1;
        rst_rise_time = $realtime;
      end
      begin
        wait (rst_n == 1'b0);
        wait (!write_busy);
        while ($realtime < fall_time + 11.0) begin
          hclk_step();
        end
        reg_read(REG_STATUS, status);
        if (!status[1]) fail($sformatf("%s: STATUS reads 0x%0h during the core reset, CORE_RESET is 0", label, status));
        reg_read(REG_SUBBLOCKS, counter);
        if (counter != 0) fail($sformatf("%s: SUBBLOCKS reads %0d during the core reset", label, counter));
        reg_read(REG_STATUS, status);
        if (!status[0]) fail($sformatf("%s: STATUS reads 0x%0h after a counter read in reset, STALE is 0", label, status));
      end
      begin
        wait (core_resets != resets_before);
        stream_clear();
        load_set(next_set);
        expect_set_ctrl(next_ctrl);
        stream_add(0, lib_n);
        stream_start();
      end
    join
    $display("  %0d transfers on the edges after rst_n fell, up to the core reset", transfers_after_fall);
    if (with_write && write_done > rst_rise_time) begin
      fail($sformatf("%s: the CTRL write caught by the core reset completed only after rst_n rose", label));
    end
    $display("%s: rst_n low for %0d clk cycles at phase %0.2f", label, CORE_RESET_CYCLES, phase);
  endtask

  task automatic run_core_reset();
    logic [31:0] status;
    cycle_budget = 60000;
    all_ports_ready();
    set_pattern(P_WIN, 85, 0, 1, 1);
    set_pattern(P_TMV, 85, 0, 1, 1);
    run_set("small", 32'h3);

    // command waiting at the port, with a CTRL write just before
    while (!(cmd_valid && !cmd_ready && cmd_count >= 2)) @(posedge clk);
    core_reset_pulse("core reset with a command waiting", 0.15, 1'b1, 32'h1, "eterm_off", 32'h1);
    wait_core_idle_status();
    reg_expect(REG_CTRL, 32'h1, "CTRL after the core reset");

    // middle of a reference window, with a CTRL write just before
    while (ref_count < st_first[3] + 10) @(posedge clk);
    core_reset_pulse("core reset in reference window 3", 0.40, 1'b1, 32'h3, "small", 32'h3);
    wait_core_idle_status();
    reg_expect(REG_CTRL, 32'h3, "CTRL after the core reset");

    // middle of an outgoing window
    while (win_count < st_first[2] + 5) @(posedge clk);
    core_reset_pulse("core reset in window 2", 0.65, 1'b0, 32'h0, "small", 32'h3);
    wait_core_idle_status();

    // refined pair waiting at the port
    set_pattern(P_TMV, 0, 0, 1, 1);
    begin
      int offered;
      offered = 0;
      while (offered < 3) begin
        @(posedge clk);
        offered = tmv_valid ? offered + 1 : 0;
      end
    end
    core_reset_pulse("core reset with a refined pair waiting", 0.90, 1'b0, 32'h0, "small", 32'h3);
    set_pattern(P_TMV, 85, 0, 1, 1);
    wait_core_idle_status();
    reg_read(REG_STATUS, status);
    if (!status[0]) fail("STATUS.STALE cleared without a counter read");

    wait_drained("core_reset, traffic after the last reset");
    counters_expect("after the core resets");
    reg_expect(REG_CTRL, 32'h3, "CTRL at the end");
  endtask

  // hresetn pulse at minimum length in mid-traffic, with an access in the
  // first hclk cycle after it
  task automatic fabric_reset_pulse(input string label, input int length);
    int ref_before, win_before, cmd_before;
    hclk_step();
    hresetn = 1'b0;
    ref_before = ref_count;
    win_before = win_count;
    cmd_before = cmd_count;
    hclk_steps(length);
    hresetn = 1'b1;
    reg_expect(REG_CTRL, 32'h3, $sformatf("%s: first access after hresetn", label));
    $display("%s: hresetn low for %0d hclk cycles; %0d reference and %0d window beats moved meanwhile", label, length,
             ref_count - ref_before, win_count - win_before);
    if (ref_count == ref_before && win_count == win_before && cmd_count == cmd_before) begin
      fail($sformatf("%s: data traffic stopped during hresetn", label));
    end
  endtask

  task automatic run_fabric_reset();
    int workload_count;
    cycle_budget = 40000;
    set_pattern(P_CMD, 100, 0, 1, 1);
    set_pattern(P_REF, 100, 0, 1, 1);
    set_pattern(P_WIN, 90, 0, 1, 1);
    set_pattern(P_TMV, 90, 0, 1, 1);
    ctrl_write(32'h1);
    reg_expect(REG_CTRL, 32'h1, "after writing 0x1");

    // Results of the workload do not depend on ETERM_EN, so it may straddle the
    // reset. The eterm set, computed with 0x3, follows it.
    stream_stop();
    stream_clear();
    load_set("workload");
    for (int sb = 0; sb < lib_n; sb++) begin
      if (lib_meta[sb][8]) fatal("vector set workload holds an early termination");
    end
    stream_add(0, lib_n);
    workload_count = st_n;
    load_set("eterm");
    expect_set_ctrl(32'h3);
    stream_add(0, lib_n);
    cmd_limit = workload_count;
    stream_start();

    while (cmd_count < 12) @(posedge clk);
    fabric_reset_pulse("fabric reset in mid-traffic", FABRIC_RESET_CYCLES);
    reg_expect(REG_STATUS, 32'h0, "STATUS after hresetn");
    cmd_limit = MAX_SUBBLOCKS;
    wait_drained("fabric_reset, workload then eterm");
    counters_expect("after the fabric reset");
    reg_expect(REG_CTRL, 32'h3, "CTRL at the end");
  endtask

  // Both resets, overlapping as 'order' gives: 0 together, 1 rst_n first and
  // ending first, 2 hresetn first and ending first, 3 hresetn inside rst_n
  task automatic both_resets_case(input int order);
    string label;
    int resets_before;
    case (order)
      0: label = "both resets together";
      1: label = "both resets, rst_n first";
      2: label = "both resets, hresetn first";
      default: label = "both resets, hresetn inside rst_n";
    endcase
    resets_before = core_resets;
    fork
      begin
        case (order)
          0: hclk_step();
          1: ;
          2: begin
            hclk_step();
            #(5.0);
          end
          default: ;
        endcase
        @(posedge clk);
        #(0.55 * period_ns);
        rst_n = 1'b0;
        repeat (CORE_RESET_CYCLES) @(posedge clk);
        #(0.55 * period_ns);
        rst_n = 1'b1;
      end
      begin
        case (order)
          1: #(14.0);
          3: #(3.0);
          default: ;
        endcase
        hclk_step();
        hresetn = 1'b0;
        hclk_steps(FABRIC_RESET_CYCLES);
        hresetn = 1'b1;
        reg_expect(REG_CTRL, 32'h3, $sformatf("%s: first access after hresetn", label));
      end
      begin
        wait (core_resets != resets_before);
        stream_clear();
        load_set("eterm");
        expect_set_ctrl(32'h3);
        stream_add(0, lib_n);
        stream_start();
      end
    join
    wait_core_idle_status();
    reg_expect(REG_STATUS, 32'h0, $sformatf("%s: STATUS", label));
    reg_expect(REG_FRAME_ERRORS, 32'h0, $sformatf("%s: FRAME_ERRORS", label));
    counter_read_bounded(REG_SUBBLOCKS);
    reg_expect(REG_CTRL, 32'h3, $sformatf("%s: CTRL", label));
    $display("%s: resets applied, CTRL and counters back at reset values", label);
    wait_drained($sformatf("%s, eterm after the resets", label));
    counters_expect($sformatf("%s, after traffic", label));
  endtask

  task automatic run_both_resets();
    cycle_budget = 60000;
    set_pattern(P_CMD, 95, 0, 1, 1);
    set_pattern(P_REF, 95, 0, 1, 1);
    set_pattern(P_WIN, 85, 0, 1, 1);
    set_pattern(P_TMV, 85, 0, 1, 1);
    for (int order = 0; order < 4; order++) begin
      ctrl_write(32'h1);
      run_set("eterm_off", 32'h1);
      while (cmd_count < 6) @(posedge clk);
      both_resets_case(order);
    end
  endtask

  // One subblock that ends early with CTRL 0x3 and not with 0x1 shows which
  // setting the core applied, through ETERM and, where they differ, its outputs
  int probe_subblock = -1;

  task automatic find_probe();
    logic [CMD_BITS-1:0] off_mv [MAX_SUBBLOCKS];
    bit                  off_eterm [MAX_SUBBLOCKS];
    load_set("eterm_off");
    expect_set_ctrl(32'h1);
    for (int sb = 0; sb < lib_n; sb++) begin
      off_mv[sb] = lib_mv[sb];
      off_eterm[sb] = lib_meta[sb][8];
    end
    load_set("eterm");
    expect_set_ctrl(32'h3);
    probe_subblock = -1;
    for (int sb = 0; sb < lib_n; sb++) begin
      if (lib_meta[sb][8] && !off_eterm[sb] && (probe_subblock < 0 || (lib_mv[sb] !== off_mv[sb] && lib_mv[probe_subblock] === off_mv[probe_subblock]))) begin
        probe_subblock = sb;
      end
    end
    if (probe_subblock < 0) begin
      fatal("no subblock of eterm ends early that does not in eterm_off");
      return;
    end
    $display("reset_crossing: probe is subblock %0d of eterm, whose refined vectors %s with ETERM_EN 0", probe_subblock,
             lib_mv[probe_subblock] !== off_mv[probe_subblock] ? "differ" : "do not differ");
  endtask

  task automatic run_probe(input logic [31:0] ctrl_value, input string what);
    stream_stop();
    load_quiet = 1'b1;
    load_set(ctrl_value == 32'h1 ? "eterm_off" : "eterm");
    load_quiet = 1'b0;
    stream_clear();
    stream_add(probe_subblock, 1);
    stream_close_ctu();
    stream_start();
    while (!drained()) @(posedge clk);
    wait_clk(10);
    reg_expect(REG_ETERM, 32'(mirror_eterm), $sformatf("probe with CTRL 0x%0h %s", ctrl_value, what));
  endtask

  task automatic sweep_reset_start(input int offset, input bit fabric);
    int seen;
    seen = ahb_address_count;
    wait (ahb_address_count != seen);
    if (fabric) begin
      hclk_steps(offset);
      hresetn = 1'b0;
      hclk_steps(FABRIC_RESET_CYCLES);
      hresetn = 1'b1;
    end else begin
      repeat (offset) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b0;
      repeat (CORE_RESET_CYCLES) @(posedge clk);
      #(0.3 * period_ns);
      rst_n = 1'b1;
      rst_rise_time = $realtime;
    end
  endtask

  task automatic run_reset_crossing();
    int write_cycles, read_cycles, write_hcycles, read_hcycles, sweeps;
    logic [31:0] value, data, status;
    cycle_budget = 120000;
    all_ports_ready();
    find_probe();
    run_probe(32'h3, "start");

    // handshake lengths without a reset
    ctrl_write(32'h3);
    write_cycles = int'(ahb_done_cycle - ahb_address_cycle);
    write_hcycles = int'(ahb_done_hcycle - ahb_address_hcycle);
    reg_expect(REG_SUBBLOCKS, 32'h1, "before the sweeps");
    read_cycles = int'(ahb_done_cycle - ahb_address_cycle);
    read_hcycles = int'(ahb_done_hcycle - ahb_address_hcycle);
    $display("reset_crossing: a CTRL write takes %0d clk (%0d hclk) cycles, a counter read %0d (%0d)", write_cycles, write_hcycles, read_cycles, read_hcycles);
    if (write_cycles > 24) write_cycles = 24;
    if (read_cycles > 24) read_cycles = 24;
    sweeps = 0;

    // rst_n across a CTRL write
    for (int offset = 0; offset <= write_cycles + 2; offset++) begin
      value = offset % 2 == 0 ? 32'h1 : 32'h3;
      fork
        ahb_access(REG_CTRL, 1'b1, 3'd2, value);
        sweep_reset_start(offset, 1'b0);
      join
      void'(ahb_okay($sformatf("CTRL write with rst_n falling %0d cycles into it", offset)));
      if (ahb_done_time > rst_rise_time) fail($sformatf("CTRL write with rst_n falling %0d cycles into it completed only after rst_n rose", offset));
      wait_core_idle_status();
      reg_expect(REG_CTRL, value, $sformatf("rst_n %0d cycles into a CTRL write", offset));
      reg_expect(REG_STATUS, 32'h0, $sformatf("rst_n %0d cycles into a CTRL write", offset));
      run_probe(value, "after the write");
      sweeps++;
    end
    $display("reset_crossing: rst_n swept over %0d cycles of a CTRL write", write_cycles + 3);

    // rst_n across a counter read
    ctrl_write(32'h3);
    for (int offset = 0; offset <= read_cycles + 2; offset++) begin
      fork
        ahb_access(REG_SUBBLOCKS, 1'b0, 3'd2, 32'h0);
        sweep_reset_start(offset, 1'b0);
      join
      void'(ahb_okay($sformatf("SUBBLOCKS read with rst_n falling %0d cycles into it", offset)));
      if (ahb_done_time > rst_rise_time) fail($sformatf("SUBBLOCKS read with rst_n falling %0d cycles into it completed only after rst_n rose", offset));
      data = ahb_rdata;
      reg_read(REG_STATUS, status);
      if (!((data == 32'h1 && !status[0]) || (data == 32'h0 && status[0]))) begin
        fail($sformatf("SUBBLOCKS read with rst_n %0d cycles into it returns %0d with STATUS 0x%0h; expected 1, or 0 with STALE",
                       offset, data, status));
      end
      wait_core_idle_status();
      reg_expect(REG_SUBBLOCKS, 32'h0, $sformatf("rst_n %0d cycles into a counter read", offset));
      reg_expect(REG_STATUS, 32'h0, $sformatf("rst_n %0d cycles into a counter read", offset));
      run_probe(32'h3, "after the read");
      sweeps++;
    end
    $display("reset_crossing: rst_n swept over %0d cycles of a counter read", read_cycles + 3);

    // hresetn across a CTRL write
    for (int offset = 0; offset <= write_hcycles + 1; offset++) begin
      fork
        ahb_access(REG_CTRL, 1'b1, 3'd2, 32'h1);
        sweep_reset_start(offset, 1'b1);
      join
      if (!ahb_abandoned) void'(ahb_okay($sformatf("CTRL write with hresetn %0d hclk cycles into it", offset)));
      reg_expect(REG_CTRL, 32'h3, $sformatf("hresetn %0d hclk cycles into a CTRL write", offset));
      reg_expect(REG_STATUS, 32'h0, $sformatf("hresetn %0d hclk cycles into a CTRL write", offset));
      run_probe(32'h3, "after the fabric reset");
      sweeps++;
    end
    $display("reset_crossing: hresetn swept over %0d hclk cycles of a CTRL write", write_hcycles + 2);

    // hresetn across a counter read
    for (int offset = 0; offset <= read_hcycles + 1; offset++) begin
      fork
        ahb_access(REG_SUBBLOCKS, 1'b0, 3'd2, 32'h0);
        sweep_reset_start(offset, 1'b1);
      join
      if (!ahb_abandoned && ahb_okay($sformatf("SUBBLOCKS read with hresetn %0d hclk cycles into it", offset))
          && ahb_rdata != 32'(mirror_subblocks)) begin
        fail($sformatf("SUBBLOCKS read completed across hresetn returns %0d, expected %0d", ahb_rdata, mirror_subblocks));
      end
      reg_expect(REG_STATUS, 32'h0, $sformatf("hresetn %0d hclk cycles into a counter read", offset));
      reg_expect(REG_SUBBLOCKS, 32'(mirror_subblocks), $sformatf("hresetn %0d hclk cycles into a counter read", offset));
      sweeps++;
    end
    $display("reset_crossing: hresetn swept over %0d hclk cycles of a counter read", read_hcycles + 2);
    $display("reset_crossing: %0d resets in all", sweeps);
    counters_expect("after the sweeps");
  endtask

  task automatic run_ctu_stall();
    int low_cycles;
    cycle_budget = 60000;
    all_ports_ready();
    set_pattern(P_TMV, 0, 0, 1, 1);
    run_set("ctu", 32'h3);
    for (int sb = 0; sb < lib_n; sb++) begin
      if (lib_cmd[sb][CMD_SIZE_LSB +: 2] != SIZE_8X16) fatal("vector set ctu holds a subblock that is not 8x16");
    end

    // hold tmv_ready low until commands stop being taken
    low_cycles = 0;
    while (low_cycles < STALL_DETECT_CYCLES) begin
      @(posedge clk);
      low_cycles = (cmd_valid && !cmd_ready) ? low_cycles + 1 : 0;
      if (cmd_count == st_n) fatal("ctu_stall: every command was taken with tmv_ready low, the queue never filled");
    end
    $display("ctu_stall: stalled with %0d commands taken, %0d windows sent, tmv_valid %b", cmd_count, mirror_subblocks, tmv_valid);
    if (!tmv_valid) fail("ctu_stall: the full first CTU is not offered on tmv_ while the block stalls");
    if (mirror_subblocks != 128) fail($sformatf("ctu_stall: %0d windows left before the stall, the queue holds 128 refined pairs", mirror_subblocks));
    $display("ctu_stall: %0d subblocks in flight at the stall, at most %0d", ref_windows - win_subblock, in_flight_max);

    set_pattern(P_TMV, 70, 0, 1, 1);
    wait_drained("ctu_stall");
    counters_expect("after the CTU stall");
  endtask

  task automatic run_small_random();
    bit done;
    int reads;
    cycle_budget = 60000;
    for (int port = 0; port < 4; port++) begin
      set_pattern(port, rand_range(35, 100), rand_range(0, 30), rand_range(1, 10), rand_range(10, 120));
      $display("small_random: port %0d on %0d%%, stalls %0d per mille of %0d to %0d cycles", port, pat_on[port], pat_stall[port],
               pat_stall_min[port], pat_stall_max[port]);
    end
    stream_stop();
    load_set("small");
    expect_set_ctrl(32'h3);
    stream_clear();
    for (int copy = 0; copy < 3; copy++) begin
      stream_add(0, lib_n);
    end
    stream_bad_framing(lib_n + 1, 0, 1'b1);
    stream_start();
    done = 1'b0;
    reads = 0;
    fork
      begin
        wait_drained("small_random");
        done = 1'b1;
      end
      begin
        while (!done) begin
          case (rand_below(6))
            0: reg_expect(REG_CTRL, 32'h3, "random access");
            1: reg_expect(REG_STATUS, 32'h0, "random access");
            2: counter_read_bounded(REG_SUBBLOCKS);
            3: counter_read_bounded(REG_STALLS);
            4: begin
              reg_write(REG_CTRL, 32'h3);
              if (ahb_waits == 0) fail("CTRL write completed with no wait state while the core was running");
            end
            default: reg_expect(12'h040, 32'h0, "random access");
          endcase
          reads++;
          wait_hclk(rand_range(0, 20));
        end
      end
    join
    $display("small_random: %0d register accesses during traffic", reads);
    if (mirror_frames != 1) fail("bench did not send its badly framed window");
    counters_expect("after small_random");
  endtask

  // main
  initial begin : main
    real requested;
    requested = 0.909;
    void'($value$plusargs("period_ns=%f", requested));
    period_ns = requested;
    void'($value$plusargs("test=%s", test_name));
    void'($value$plusargs("seed=%d", seed));
    rng_state = 32'h2545_f491 ^ (32'(seed) * 32'h9e37_79b9);
    if (rng_state == 0) begin
      rng_state = 32'h1;
    end
    $display("test %s, seed %0d, clk period %0.3f ns, hclk period %0.3f ns", test_name, seed, period_ns, 2.0 * HCLK_HALF);

    initial_resets();
    case (test_name)
      "workload": run_workload();
      "sizes": run_sizes();
      "eterm": run_eterm();
      "ctrl": run_ctrl();
      "backpressure": run_backpressure();
      "ahb": run_ahb();
      "core_reset": run_core_reset();
      "fabric_reset": run_fabric_reset();
      "both_resets": run_both_resets();
      "reset_crossing": run_reset_crossing();
      "ctu_stall": run_ctu_stall();
      "small_random": run_small_random();
      default: fatal($sformatf("unknown test %s", test_name));
    endcase

    // nothing may follow the last expected transfer
    wait_clk(100);
    if (!drained()) begin
      fail($sformatf("stream incomplete at the end: commands %0d/%0d, reference beats %0d/%0d, window beats %0d/%0d, refined pairs %0d/%0d",
                     cmd_count, st_n, ref_count, st_b, win_count, st_b, tmv_count, st_n));
    end
    finish_bench();
  end

endmodule
