// Self-checking top-level testbench of boldo_sce
module boldo_tb;

  timeunit 1ns;
  timeprecision 1ps;

  // The bench also runs on netlists, which have no package, so it takes the build macro itself
`ifndef BOLDO_COLUMNS
`define BOLDO_COLUMNS 4
`endif
  localparam int COLUMNS = `BOLDO_COLUMNS;

  // Layout of expect.hex, as written by tests/make_cases.py
  localparam int EXPECT_MAPS = 'h00;
  localparam int EXPECT_SEQUENCE = 'h01;
  localparam int EXPECT_PASSES = 'h03;
  localparam int EXPECT_INDEX_ERRORS = 'h04;
  localparam int EXPECT_BEAT_ERRORS = 'h05;
  localparam int EXPECT_WATCHDOG = 'h07;
  localparam int EXPECT_KNOBS = 'h08;
  localparam int EXPECT_CYCLES_4 = 'h10;
  localparam int EXPECT_CYCLES_2 = 'h20;
  localparam int EXPECT_PASS_START = 'h30;
  localparam int EXPECT_MAP_INDEX_ERRORS = 'h70;
  localparam int EXPECT_GROUP_KEEP = 'h80;
  localparam int EXPECT_GROUP_CYCLES_4 = 'h100;
  localparam int EXPECT_GROUP_CYCLES_2 = 'h180;

  localparam int NEIGHBOR_DEPTH = 1024;
  localparam int POOL_DEPTH = 8192;
  localparam int SEQUENCE_DEPTH = 32768;
  localparam int RESULT_DEPTH = 1024;
  localparam int EXPECT_DEPTH = 512;
  localparam int ROWS = 64;
  localparam int MAX_PASSES = 16;
  localparam int MAX_MISMATCHES = 20;

  // Register map
  localparam logic [7:0] ADDR_ID = 8'h00;
  localparam logic [7:0] ADDR_CONTROL = 8'h01;
  localparam logic [7:0] ADDR_STATUS = 8'h02;
  localparam logic [7:0] ADDR_INDEX_ERRORS = 8'h03;
  localparam logic [7:0] ADDR_BEAT_ERRORS = 8'h04;
  localparam logic [7:0] ADDR_PASS_COUNT = 8'h05;
  localparam logic [7:0] ADDR_PASS_CYCLES = 8'h06;
  localparam logic [7:0] ADDR_MAP_STATUS = 8'h08;
  localparam logic [7:0] ADDR_GROUP_KEEP = 8'h10;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [31:0] MAP_VALID = 32'h8000_0000;

  localparam int MAP_FREE = 0;
  localparam int MAP_FILLING = 1;
  localparam int MAP_SORTED = 2;
  localparam int MAP_IN_USE = 3;

  // Result port modes
  localparam int READY_ALWAYS = 0;
  localparam int READY_STRETCH = 1;
  localparam int READY_HOLD = 2;

  // PASS_CYCLES checks
  localparam int CYCLES_EXACT = 0;
  localparam int CYCLES_AT_LEAST = 1;
  localparam int CYCLES_OFF = 2;

  // Clocks and resets
  real period_ns = 0.943;
  real reg_period_ns = 4.0;
  real drive_delay = 0.1;
  real reg_drive_delay = 0.5;
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  longint unsigned cycle = 0;

  // Ports
  logic         nbr_valid = 1'b0;
  logic         nbr_ready;
  logic [255:0] nbr_data = '0;
  logic         ld_valid = 1'b0;
  logic         ld_ready;
  logic [1:0]   ld_type = '0;
  logic [255:0] ld_data = '0;
  logic         res_valid;
  logic         res_ready = 1'b0;
  logic [255:0] res_data;
  logic         reg_req = 1'b0;
  logic         reg_ack;
  logic         reg_write = 1'b0;
  logic [7:0]   reg_addr = '0;
  logic [31:0]  reg_wdata = '0;
  logic [31:0]  reg_rdata;
  logic         scan_en = 1'b0;
  logic         scan_mode = 1'b0;
  logic [16:0]  scan_in = '0;
  logic [16:0]  scan_out;

  boldo_sce dut (
    .clk       (clk),
    .rst_n     (rst_n),
    .nbr_valid (nbr_valid),
    .nbr_ready (nbr_ready),
    .nbr_data  (nbr_data),
    .ld_valid  (ld_valid),
    .ld_ready  (ld_ready),
    .ld_type   (ld_type),
    .ld_data   (ld_data),
    .res_valid (res_valid),
    .res_ready (res_ready),
    .res_data  (res_data),
    .reg_clk   (reg_clk),
    .reg_rst_n (reg_rst_n),
    .reg_req   (reg_req),
    .reg_ack   (reg_ack),
    .reg_write (reg_write),
    .reg_addr  (reg_addr),
    .reg_wdata (reg_wdata),
    .reg_rdata (reg_rdata),
    .scan_en   (scan_en),
    .scan_mode (scan_mode),
    .scan_in   (scan_in),
    .scan_out  (scan_out)
  );

  // Case files
  string test_name;
  string case_folder;
  logic [263:0] neighbor_file [NEIGHBOR_DEPTH];
  logic [255:0] pool_file [POOL_DEPTH];
  logic [31:0]  sequence_file [SEQUENCE_DEPTH];
  logic [255:0] result_file [RESULT_DEPTH];
  logic [31:0]  expect_file [EXPECT_DEPTH];

  int error_count = 0;
  int mismatch_count = 0;
  bit case_loaded = 1'b0;

  // Clock generation
  initial begin
    int unsigned period_ps;
    int unsigned high_ps;
    if (!$value$plusargs("period_ns=%f", period_ns)) begin
      period_ns = 0.943;
    end
    period_ps = $rtoi(period_ns * 1000.0 + 0.5);
    high_ps = period_ps / 2;
    drive_delay = period_ns / 8.0;
    forever begin
      #(real'(period_ps - high_ps) / 1000.0);
      clk = 1'b1;
      cycle = cycle + 1;
      #(real'(high_ps) / 1000.0);
      clk = 1'b0;
    end
  end

  // The register clock starts at an odd phase so its edges wander against clk
  initial begin
    reg_drive_delay = reg_period_ns / 8.0;
    #1.37;
    forever begin
      reg_clk = 1'b1;
      #(reg_period_ns / 2.0);
      reg_clk = 1'b0;
      #(reg_period_ns / 2.0);
    end
  end

  task automatic fail(input string message);
    error_count++;
    $display("BENCH FAIL %s: %s (cycle %0d)", test_name, message, cycle);
  endtask

  task automatic note(input string message);
    $display("NOTE %s: %s (cycle %0d)", test_name, message, cycle);
  endtask

  function automatic int knob(input int number);
    return int'(expect_file[EXPECT_KNOBS + number]);
  endfunction

  function automatic int expected_cycles(input int pass_number);
    if (COLUMNS == 2) begin
      return int'(expect_file[EXPECT_CYCLES_2 + pass_number]);
    end
    return int'(expect_file[EXPECT_CYCLES_4 + pass_number]);
  endfunction

  function automatic int expected_group_cycles(input int pass_number, input int group);
    if (COLUMNS == 2) begin
      return int'(expect_file[EXPECT_GROUP_CYCLES_2 + 8 * pass_number + group]);
    end
    return int'(expect_file[EXPECT_GROUP_CYCLES_4 + 8 * pass_number + group]);
  endfunction

  function automatic int pass_start(input int pass_number);
    if (pass_number >= int'(expect_file[EXPECT_PASSES])) begin
      return int'(expect_file[EXPECT_SEQUENCE]);
    end
    return int'(expect_file[EXPECT_PASS_START + pass_number]);
  endfunction

  // Handshakes are sampled at the falling edge and complete at the next rising edge
  logic nbr_fire = 1'b0;
  logic ld_fire = 1'b0;
  logic res_fire = 1'b0;
  logic [255:0] res_sample = '0;

  // Netlist runs start every register at random, so result beats count only
  // once the core reset has been released for the first time
  bit core_released = 1'b0;

  always @(negedge clk) begin
    if (rst_n) begin
      core_released = 1'b1;
    end
    nbr_fire = nbr_valid && nbr_ready;
    ld_fire = ld_valid && ld_ready;
    res_fire = res_valid && res_ready && core_released;
    res_sample = res_data;
  end

  // Neighbor-map driver
  int nbr_next = 0;
  int nbr_limit = 0;
  int nbr_gap = 0;
  bit nbr_restart = 1'b0;
  int nbr_restart_index = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (nbr_fire) begin
        nbr_next++;
        nbr_gap = int'(neighbor_file[nbr_next][263:256]);
        nbr_valid = 1'b0;
      end
      if (nbr_restart) begin
        nbr_restart = 1'b0;
        nbr_next = nbr_restart_index;
        nbr_gap = 0;
        nbr_valid = 1'b0;
      end
      if (!nbr_valid) begin
        if (nbr_gap > 0) begin
          nbr_gap--;
        end else if (nbr_next < nbr_limit) begin
          nbr_valid = 1'b1;
          nbr_data = neighbor_file[nbr_next][255:0];
        end
      end
    end
  end

  // Load driver
  int ld_next = 0;
  int ld_limit = 0;
  int ld_gap = 0;
  bit ld_restart = 1'b0;
  int ld_restart_index = 0;

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (ld_fire) begin
        ld_next++;
        ld_gap = int'(sequence_file[ld_next][31:24]);
        ld_valid = 1'b0;
      end
      if (ld_restart) begin
        ld_restart = 1'b0;
        ld_next = ld_restart_index;
        ld_gap = 0;
        ld_valid = 1'b0;
      end
      if (!ld_valid) begin
        if (ld_gap > 0) begin
          ld_gap--;
        end else if (ld_next < ld_limit) begin
          ld_valid = 1'b1;
          ld_type = sequence_file[ld_next][17:16];
          ld_data = pool_file[sequence_file[ld_next][12:0]];
        end
      end
    end
  end

  // Result monitor
  int res_index = 0;
  int res_mode = READY_ALWAYS;
  int res_stretch = 0;
  int unsigned stretch_state = 32'h1D87_2B41;
  longint unsigned first_result_cycle [MAX_PASSES];
  realtime first_result_time [MAX_PASSES];
  int cycles_queue [$];

  function automatic int unsigned next_random();
    stretch_state ^= stretch_state << 13;
    stretch_state ^= stretch_state >> 17;
    stretch_state ^= stretch_state << 5;
    return stretch_state;
  endfunction

  task automatic check_result(input logic [255:0] beat);
    int pass_number;
    int row;
    string channels;
    pass_number = res_index / ROWS;
    row = res_index % ROWS;
    if (res_index >= ROWS * int'(expect_file[EXPECT_PASSES])) begin
      fail($sformatf("unexpected result beat %0d: %h", res_index, beat));
      return;
    end
    if (row == 0) begin
      first_result_cycle[pass_number] = cycle;
      first_result_time[pass_number] = $realtime;
      cycles_queue.push_back(pass_number);
    end
    if (beat !== result_file[res_index]) begin
      channels = "";
      for (int channel = 0; channel < 32; channel++) begin
        if (beat[8*channel +: 8] !== result_file[res_index][8*channel +: 8]) begin
          channels = {channels, $sformatf(" ch%0d=%0d/%0d", channel, $signed(beat[8*channel +: 8]),
                                          $signed(result_file[res_index][8*channel +: 8]))};
        end
      end
      mismatch_count++;
      if (mismatch_count <= MAX_MISMATCHES) begin
        fail($sformatf("pass %0d row %0d result mismatch (got/expected):%s", pass_number, row, channels));
      end else begin
        error_count++;
      end
    end
    res_index++;
  endtask

  initial begin
    forever begin
      @(posedge clk);
      #(drive_delay);
      if (res_fire) begin
        check_result(res_sample);
      end
      case (res_mode)
        READY_STRETCH: begin
          if (res_stretch > 0) begin
            res_stretch--;
          end else begin
            res_ready = !res_ready;
            res_stretch = res_ready ? int'(next_random() % 24) : 100 + int'(next_random() % 500);
            if (next_random() % 5 == 0) begin
              res_stretch = 0;
            end
          end
        end
        READY_HOLD: res_ready = 1'b0;
        default: res_ready = 1'b1;
      endcase
    end
  end

  // Register port
  bit reg_busy = 1'b0;
  longint unsigned reg_request_cycle = 0;
  longint unsigned reg_ack_cycle = 0;

  task automatic reg_lock();
    while (reg_busy) begin
      @(posedge reg_clk);
    end
    reg_busy = 1'b1;
  endtask

  task automatic reg_unlock();
    reg_busy = 1'b0;
  endtask

  task automatic reg_raise(input bit write, input logic [7:0] address, input logic [31:0] wdata);
    @(posedge reg_clk);
    #(reg_drive_delay);
    reg_req = 1'b1;
    reg_write = write;
    reg_addr = address;
    reg_wdata = wdata;
    reg_request_cycle = cycle;
  endtask

  task automatic reg_wait_ack(output logic [31:0] rdata);
    do begin
      @(negedge reg_clk);
    end while (!reg_ack);
    rdata = reg_rdata;
    reg_ack_cycle = cycle;
  endtask

  // The request is held a few cycles past the acknowledge at random, as a slow requester would
  int unsigned hold_state = 32'h6A09_E667;

  task automatic reg_drop();
    hold_state ^= hold_state << 13;
    hold_state ^= hold_state >> 17;
    hold_state ^= hold_state << 5;
    repeat (1 + hold_state % 4) @(posedge reg_clk);
    #(reg_drive_delay);
    reg_req = 1'b0;
    do begin
      @(negedge reg_clk);
    end while (reg_ack);
  endtask

  task automatic reg_access_locked(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                                   output logic [31:0] rdata);
    reg_raise(write, address, wdata);
    reg_wait_ack(rdata);
    reg_drop();
  endtask

  task automatic reg_access(input bit write, input logic [7:0] address, input logic [31:0] wdata,
                            output logic [31:0] rdata);
    reg_lock();
    reg_access_locked(write, address, wdata, rdata);
    reg_unlock();
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] rdata);
    reg_access(1'b0, address, '0, rdata);
  endtask

  task automatic reg_write_old(input logic [7:0] address, input logic [31:0] wdata, output logic [31:0] old);
    reg_access(1'b1, address, wdata, old);
  endtask

  task automatic expect_register(input logic [7:0] address, input logic [31:0] expected, input string label,
                                 input logic [31:0] mask = '1);
    logic [31:0] value;
    reg_read(address, value);
    if ((value & mask) !== (expected & mask)) begin
      fail($sformatf("%s at 0x%02h reads 0x%08h, expected 0x%08h (mask 0x%08h)", label, address, value,
                     expected, mask));
    end
  endtask

  task automatic expect_write(input logic [7:0] address, input logic [31:0] wdata, input logic [31:0] old,
                              input string label);
    logic [31:0] value;
    reg_write_old(address, wdata, value);
    if (value !== old) begin
      fail($sformatf("%s write to 0x%02h returned 0x%08h, expected old value 0x%08h", label, address, value, old));
    end
  endtask

  task automatic wait_register(input logic [7:0] address, input logic [31:0] expected, input logic [31:0] mask,
                               input int polls, input string label);
    logic [31:0] value;
    for (int poll = 0; poll < polls; poll++) begin
      reg_read(address, value);
      if ((value & mask) == (expected & mask)) begin
        return;
      end
    end
    fail($sformatf("%s: 0x%02h still 0x%08h after %0d reads", label, address, value, polls));
  endtask

  // PASS_CYCLES after each pass, read when its first result leaves
  int cycles_check [MAX_PASSES];
  int cycles_read [MAX_PASSES];
  int pass_base = 0;
  bit cycles_busy = 1'b0;

  task automatic check_pass_cycles(input int pass_number);
    logic [31:0] count_before;
    logic [31:0] count_after;
    logic [31:0] measured;
    int expected;
    expected = expected_cycles(pass_number);
    reg_read(ADDR_PASS_COUNT, count_before);
    reg_read(ADDR_PASS_CYCLES, measured);
    reg_read(ADDR_PASS_COUNT, count_after);
    cycles_read[pass_number] = int'(measured);
    if (count_before != count_after || count_before != 32'(pass_number - pass_base + 1)) begin
      if (cycles_check[pass_number] == CYCLES_EXACT) begin
        fail($sformatf("PASS_COUNT %0d then %0d when pass %0d results began, expected %0d", count_before,
                       count_after, pass_number, pass_number - pass_base + 1));
      end else begin
        note($sformatf("pass %0d PASS_CYCLES not read, PASS_COUNT moved on to %0d", pass_number, count_after));
      end
      return;
    end
    $display("pass %0d: PASS_CYCLES %0d, model %0d", pass_number, measured, expected);
    if (cycles_check[pass_number] == CYCLES_EXACT && int'(measured) != expected) begin
      fail($sformatf("pass %0d PASS_CYCLES %0d, model %0d", pass_number, measured, expected));
    end
    if (cycles_check[pass_number] == CYCLES_AT_LEAST && int'(measured) < expected) begin
      fail($sformatf("pass %0d PASS_CYCLES %0d below the model's %0d", pass_number, measured, expected));
    end
  endtask

  initial begin
    int pass_number;
    forever begin
      while (!(cycles_queue.size() > 0)) begin
        @(posedge clk);
      end
      cycles_busy = 1'b1;
      pass_number = cycles_queue.pop_front();
      if (cycles_check[pass_number] != CYCLES_OFF) begin
        check_pass_cycles(pass_number);
      end
      cycles_busy = 1'b0;
    end
  end

  task automatic wait_cycles_idle();
    while (!(cycles_queue.size() == 0 && !cycles_busy)) begin
      @(posedge clk);
    end
  endtask

  // Ports stay quiet while their domain is in reset
  int core_reset_age = 0;
  int core_release_age = 100;
  int reg_reset_age = 0;
  int reg_release_age = 100;
  bit reset_checks = 1'b0;

  always @(posedge clk) begin
    core_reset_age <= rst_n ? 0 : core_reset_age + 1;
    core_release_age <= rst_n ? core_release_age + 1 : 0;
  end

  always @(posedge reg_clk) begin
    reg_reset_age <= reg_rst_n ? 0 : reg_reset_age + 1;
    reg_release_age <= reg_rst_n ? reg_release_age + 1 : 0;
  end

  always @(negedge clk) begin
    if (reset_checks && (core_reset_age >= 3 || (rst_n && core_release_age < 5))) begin
      if (nbr_ready || ld_ready || res_valid) begin
        fail($sformatf("core port active in reset: nbr_ready %b ld_ready %b res_valid %b", nbr_ready, ld_ready,
                       res_valid));
      end
    end
  end

  // The first neighbor beat after a core reset is taken at the edge after the flags rise (E6)
  bit first_beat_pending = 1'b0;

  always @(negedge clk) begin
    if (first_beat_pending && rst_n && nbr_valid && nbr_ready) begin
      first_beat_pending = 1'b0;
      if (core_release_age != 5) begin
        fail($sformatf("first neighbor beat after the core reset taken %0d edges after the release, expected 6",
                       core_release_age + 1));
      end
    end
  end

  always @(negedge reg_clk) begin
    if (reset_checks && (reg_reset_age >= 3 || (reg_rst_n && reg_release_age < 5)) && reg_ack) begin
      fail("reg_ack high while the register port is in reset");
    end
  end

  // Protocol rules
  assert property (@(negedge clk) disable iff (!rst_n) res_valid && !res_ready |=> res_valid && $stable(res_data))
    else $error("res_ beat withdrawn or changed before it was taken");
  assert property (@(negedge clk) disable iff (!rst_n) nbr_valid && !nbr_ready |=> nbr_valid && $stable(nbr_data))
    else $error("nbr_ beat withdrawn or changed before it was taken");
  assert property (@(negedge clk) disable iff (!rst_n) ld_valid && !ld_ready |=> ld_valid &&
                   $stable({ld_type, ld_data}))
    else $error("ld_ beat withdrawn or changed before it was taken");

  assert property (@(negedge reg_clk) disable iff (!reg_rst_n) $rose(reg_ack) |-> reg_req)
    else $error("reg_ack rose without a request");
  assert property (@(negedge reg_clk) disable iff (!reg_rst_n) reg_req && reg_ack |=> reg_ack)
    else $error("reg_ack fell while the request was still up");
  assert property (@(negedge reg_clk) disable iff (!reg_rst_n) !reg_req && !reg_ack |=> !reg_ack)
    else $error("reg_ack rose while no request was up");
  assert property (@(negedge reg_clk) disable iff (!reg_rst_n) reg_ack && $past(reg_ack) |-> $stable(reg_rdata))
    else $error("reg_rdata changed while reg_ack was high");
  assert property (@(negedge reg_clk) disable iff (!reg_rst_n) $rose(reg_req) |-> !reg_ack)
    else $error("request raised before reg_ack fell");
  assert property (@(negedge reg_clk) disable iff (!reg_rst_n) reg_req && $past(reg_req) |->
                   $stable({reg_write, reg_addr, reg_wdata}))
    else $error("request changed while up");

  // Watchdog
  initial begin
    longint unsigned limit;
    while (!case_loaded) begin
      @(posedge clk);
    end
    limit = longint'(expect_file[EXPECT_WATCHDOG]);
    while (!(cycle >= limit)) begin
      @(posedge clk);
    end
    fail($sformatf("watchdog after %0d cycles: nbr %0d/%0d ld %0d/%0d results %0d/%0d", limit, nbr_next,
                   nbr_limit, ld_next, ld_limit, res_index, ROWS * expect_file[EXPECT_PASSES]));
    $display("BENCH FAIL");
    $finish;
  end

  // Common steps

  task automatic load_case();
    if (!$value$plusargs("test=%s", test_name)) begin
      test_name = "workload";
    end
    case_folder = {"tests/cases/", test_name, "/"};
    foreach (expect_file[index]) begin
      expect_file[index] = '0;
    end
    $readmemh({case_folder, "nbr.hex"}, neighbor_file);
    $readmemh({case_folder, "ld_pool.hex"}, pool_file);
    $readmemh({case_folder, "ld_seq.hex"}, sequence_file);
    $readmemh({case_folder, "res.hex"}, result_file);
    $readmemh({case_folder, "expect.hex"}, expect_file);
    if (expect_file[EXPECT_PASSES] == 0) begin
      $display("BENCH FAIL %s: no case files under %s", test_name, case_folder);
      $finish;
    end
    foreach (cycles_check[index]) begin
      cycles_check[index] = CYCLES_EXACT;
    end
    case_loaded = 1'b1;
    $display("run %s: %0d maps, %0d ld beats, %0d passes, COLUMNS %0d", test_name, expect_file[EXPECT_MAPS],
             expect_file[EXPECT_SEQUENCE], expect_file[EXPECT_PASSES], COLUMNS);
  endtask

  task automatic release_resets();
    fork
      begin
        repeat (6) @(posedge reg_clk);
        #(reg_drive_delay);
        reg_rst_n = 1'b1;
      end
      begin
        repeat (24) @(posedge clk);
        #(drive_delay);
        rst_n = 1'b1;
      end
    join
  endtask

  task automatic stream_all();
    nbr_limit = ROWS * int'(expect_file[EXPECT_MAPS]);
    ld_limit = int'(expect_file[EXPECT_SEQUENCE]);
  endtask

  task automatic wait_results(input int count);
    while (!(res_index >= count)) begin
      @(posedge clk);
    end
  endtask

  task automatic wait_core_cycles(input int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic check_counters(input int passes);
    expect_register(ADDR_INDEX_ERRORS, expect_file[EXPECT_INDEX_ERRORS] > 32'hFFFF ? 32'hFFFF :
                    expect_file[EXPECT_INDEX_ERRORS], "INDEX_ERRORS");
    expect_register(ADDR_BEAT_ERRORS, expect_file[EXPECT_BEAT_ERRORS], "BEAT_ERRORS");
    expect_register(ADDR_PASS_COUNT, 32'(passes), "PASS_COUNT");
  endtask

  task automatic check_idle();
    expect_register(ADDR_STATUS, 32'h0, "STATUS when idle");
    expect_register(ADDR_MAP_STATUS + 8'd0, 32'h0, "MAP_STATUS 0 when idle", MAP_VALID);
    expect_register(ADDR_MAP_STATUS + 8'd1, 32'h0, "MAP_STATUS 1 when idle", MAP_VALID);
  endtask

  task automatic finish_run();
    int total;
    wait_cycles_idle();
    total = ROWS * int'(expect_file[EXPECT_PASSES]);
    if (res_index != total) begin
      fail($sformatf("%0d result beats taken, %0d expected", res_index, total));
    end
    wait_core_cycles(20);
    if (res_valid) begin
      fail("res_valid still high after the last expected result");
    end
    if (error_count == 0) begin
      $display("BENCH PASS");
    end else begin
      $display("BENCH FAIL %s: %0d errors", test_name, error_count);
    end
    $finish;
  endtask

  // Runs

  task automatic check_streams_taken();
    if (nbr_next != nbr_limit || ld_next != ld_limit) begin
      fail($sformatf("beats left over: nbr %0d of %0d, ld %0d of %0d taken", nbr_next, nbr_limit, ld_next,
                     ld_limit));
    end
  endtask

  // Streams every pass back to back and checks results and PASS_CYCLES
  task automatic run_stream(input int cycles_mode);
    foreach (cycles_check[index]) begin
      cycles_check[index] = cycles_mode;
    end
    stream_all();
    wait_results(ROWS * int'(expect_file[EXPECT_PASSES]));
    wait_cycles_idle();
    check_streams_taken();
    check_counters(int'(expect_file[EXPECT_PASSES]));
    check_idle();
  endtask

  task automatic run_workload();
    longint unsigned period;
    stream_all();
    wait_results(ROWS * int'(expect_file[EXPECT_PASSES]));
    wait_cycles_idle();
    period = first_result_cycle[1] - first_result_cycle[0];
    $display("FIGURE dense_tile_cycles %0d", cycles_read[0]);
    $display("FIGURE pass_period_cycles %0d", period);
    $display("FIGURE changeover_cycles %0d", longint'(period) - longint'(cycles_read[1]));
    // One steady pass period, from the first result of pass 0 to that of pass 1, as a power window
    $display("FIGURE period_start_ns %0d", longint'(first_result_time[0]));
    $display("FIGURE period_end_ns %0d", longint'(first_result_time[1]));
    check_streams_taken();
    check_counters(2);
    check_idle();
  endtask

  // The last pass is stopped and resumed many times, briefly, so that resumes fall at every distance
  // from the end of the group before
  task automatic run_one_offset();
    int last;
    int toggles;
    last = int'(expect_file[EXPECT_PASSES]) - 1;
    cycles_check[last] = CYCLES_AT_LEAST;
    stream_all();
    while (!(ld_next >= knob(0))) begin
      @(posedge clk);
    end
    toggles = 0;
    while (res_index < ROWS * last + 1 && toggles < 40) begin
      expect_write(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL");
      wait_core_cycles(11 * toggles % 48);
      expect_write(ADDR_CONTROL, 32'h1, 32'h0, "CONTROL");
      wait_core_cycles(7 * toggles % 24);
      toggles++;
    end
    wait_results(ROWS * int'(expect_file[EXPECT_PASSES]));
    wait_cycles_idle();
    $display("pass %0d: %0d stops requested, %0d cycles stopped in all", last, toggles,
             cycles_read[last] - expected_cycles(last));
    check_streams_taken();
    check_counters(int'(expect_file[EXPECT_PASSES]));
    check_idle();
  endtask

  task automatic run_backpressure();
    res_mode = READY_STRETCH;
    run_stream(CYCLES_AT_LEAST);
  endtask

  task automatic run_errors();
    run_stream(CYCLES_AT_LEAST);
  endtask

  // Unmapped addresses, some of them aliases of mapped ones in the low bits
  localparam logic [7:0] UNMAPPED [22] = '{8'h07, 8'h0A, 8'h0B, 8'h0C, 8'h0D, 8'h0E, 8'h0F, 8'h20, 8'h21, 8'h30,
                                           8'h3F, 8'h40, 8'h48, 8'h50, 8'h7F, 8'h80, 8'h81, 8'h86, 8'h88, 8'h90,
                                           8'hC6, 8'hFF};

  task automatic check_unmapped();
    foreach (UNMAPPED[index]) begin
      expect_register(UNMAPPED[index], 32'h0, "unmapped address");
    end
  endtask

  task automatic check_group_keep(input int buffer, input int map_number);
    for (int group = 0; group < 8; group++) begin
      expect_register(ADDR_GROUP_KEEP + 8'(8 * buffer + group),
                      map_number < 0 ? 32'h0 : expect_file[EXPECT_GROUP_KEEP + 8 * map_number + group],
                      $sformatf("GROUP_KEEP %0d %0d", buffer, group));
    end
  endtask

  task automatic run_registers();
    logic [31:0] value;
    logic [31:0] index_cleared;
    logic [31:0] beat_cleared;
    int index_errors;
    longint unsigned enable_request;
    longint unsigned enable_ack;
    longint unsigned stop_request;
    longint unsigned resume_request;
    longint unsigned resume_ack;
    longint pause_low;
    longint pause_high;
    longint extra;
    int stop_group;
    int stop_end;

    // Reset values
    expect_register(ADDR_ID, ID_VALUE, "ID");
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after reset");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after reset");
    expect_register(ADDR_INDEX_ERRORS, 32'h0, "INDEX_ERRORS after reset");
    expect_register(ADDR_BEAT_ERRORS, 32'h0, "BEAT_ERRORS after reset");
    expect_register(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after reset");
    expect_register(ADDR_PASS_CYCLES, 32'h0, "PASS_CYCLES after reset");
    expect_register(ADDR_MAP_STATUS + 8'd0, 32'h0, "MAP_STATUS 0 after reset");
    expect_register(ADDR_MAP_STATUS + 8'd1, 32'h0, "MAP_STATUS 1 after reset");
    check_group_keep(0, -1);
    check_group_keep(1, -1);
    check_unmapped();

    // Read-only and unmapped writes are ignored but answered
    expect_write(ADDR_ID, 32'h0, ID_VALUE, "ID");
    expect_register(ADDR_ID, ID_VALUE, "ID after a write");
    expect_write(ADDR_PASS_COUNT, 32'h1234, 32'h0, "PASS_COUNT");
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 32'h0, "STATUS");
    expect_write(ADDR_MAP_STATUS, 32'hFFFF_FFFF, 32'h0, "MAP_STATUS 0");
    expect_write(ADDR_GROUP_KEEP + 8'd3, 32'h7FF_FFFF, 32'h0, "GROUP_KEEP 0 3");
    expect_write(8'h07, 32'hFFFF_FFFF, 32'h0, "unmapped 0x07");
    expect_write(8'hFF, 32'hFFFF_FFFF, 32'h0, "unmapped 0xFF");
    expect_register(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after a write");
    expect_register(ADDR_STATUS, 32'h0, "STATUS after a write");
    expect_register(ADDR_MAP_STATUS, 32'h0, "MAP_STATUS 0 after a write");
    expect_register(ADDR_GROUP_KEEP + 8'd3, 32'h0, "GROUP_KEEP 0 3 after a write");
    expect_register(8'h07, 32'h0, "unmapped 0x07 after a write");

    // CONTROL keeps bit 0 only; issue stays off for now
    expect_write(ADDR_CONTROL, 32'h0, 32'h1, "CONTROL");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writing 0");
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFF, 32'h0, "CONTROL");
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after writing all ones");
    expect_write(ADDR_CONTROL, 32'hFFFF_FFFE, 32'h1, "CONTROL");
    expect_register(ADDR_CONTROL, 32'h0, "CONTROL after writing 0xFFFFFFFE");

    // Map 0 half written, then maps 0 and 1 sorted
    nbr_limit = 32;
    while (!(nbr_next == 32)) begin
      @(posedge clk);
    end
    wait_core_cycles(8);
    expect_register(ADDR_STATUS, 32'(MAP_FILLING << 4), "STATUS while map 0 fills");
    expect_register(ADDR_MAP_STATUS, 32'h0, "MAP_STATUS 0 while it fills");
    nbr_limit = 2 * ROWS;
    wait_register(ADDR_MAP_STATUS + 8'd1, MAP_VALID, MAP_VALID, 100, "map 1 sorted");
    expect_register(ADDR_MAP_STATUS + 8'd0, MAP_VALID | 32'd0, "MAP_STATUS 0 sorted");
    expect_register(ADDR_MAP_STATUS + 8'd1, MAP_VALID | 32'd1, "MAP_STATUS 1 sorted");
    expect_register(ADDR_STATUS, 32'(MAP_SORTED << 6 | MAP_SORTED << 4), "STATUS with both maps sorted");
    check_group_keep(0, 0);
    check_group_keep(1, 1);
    index_errors = int'(expect_file[EXPECT_MAP_INDEX_ERRORS] + expect_file[EXPECT_MAP_INDEX_ERRORS + 1]);
    expect_register(ADDR_INDEX_ERRORS, 32'(index_errors), "INDEX_ERRORS after two maps");

    // A write to STATUS, one address bit away from INDEX_ERRORS, leaves the count
    expect_write(ADDR_STATUS, 32'hFFFF_FFFF, 32'(MAP_SORTED << 6 | MAP_SORTED << 4), "STATUS");
    expect_register(ADDR_INDEX_ERRORS, 32'(index_errors), "INDEX_ERRORS after a write to STATUS");

    expect_write(ADDR_INDEX_ERRORS, 32'h0, 32'(index_errors), "INDEX_ERRORS");
    expect_register(ADDR_INDEX_ERRORS, 32'h0, "INDEX_ERRORS after clearing");

    // Pass 0 loads but does not start while issue is off
    cycles_check[0] = CYCLES_OFF;
    res_mode = READY_HOLD;
    ld_limit = pass_start(1);
    wait_core_cycles(2500);
    expect_register(ADDR_STATUS, 32'h0, "STATUS issuing while issue is off", 32'h3);
    expect_register(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT while issue is off");
    if (res_valid || res_index != 0) begin
      fail("results while issue is off");
    end

    // Enable, stop inside the long group, then resume
    reg_lock();
    reg_raise(1'b1, ADDR_CONTROL, 32'h1);
    enable_request = reg_request_cycle;
    reg_wait_ack(value);
    enable_ack = reg_ack_cycle;
    reg_drop();
    reg_unlock();
    while (!(cycle >= enable_ack + longint'(knob(0)))) begin
      @(posedge clk);
    end
    reg_lock();
    reg_raise(1'b1, ADDR_CONTROL, 32'h0);
    stop_request = reg_request_cycle;
    reg_wait_ack(value);
    reg_drop();
    reg_unlock();
    stop_group = knob(1);
    stop_end = 0;
    for (int group = 0; group <= stop_group; group++) begin
      stop_end += expected_group_cycles(0, group);
    end
    if (stop_request + 64 > enable_request + longint'(stop_end)) begin
      note("stop request came too late to land inside the long group");
    end
    wait_core_cycles(expected_cycles(0) + 500);
    expect_register(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT while stopped");
    expect_register(ADDR_STATUS, 32'h1, "STATUS issuing while stopped", 32'h3);
    reg_lock();
    reg_raise(1'b1, ADDR_CONTROL, 32'h1);
    resume_request = reg_request_cycle;
    reg_wait_ack(value);
    resume_ack = reg_ack_cycle;
    reg_drop();
    reg_unlock();
    if (value !== 32'h0) begin
      fail($sformatf("CONTROL write returned 0x%08h, expected 0", value));
    end

    // The pause counts into PASS_CYCLES, measured from the end of the stopped group
    wait_register(ADDR_PASS_COUNT, 32'h1, 32'hFFFF, 100, "pass 0 complete");
    reg_read(ADDR_PASS_CYCLES, value);
    extra = longint'(value) - longint'(expected_cycles(0));
    pause_low = longint'(resume_request) - longint'(enable_ack) - longint'(stop_end) - 16;
    pause_high = longint'(resume_ack) - longint'(enable_request) - longint'(stop_end) + 16;
    $display("pass 0: PASS_CYCLES %0d, model %0d, pause %0d, expected pause %0d to %0d", value,
             expected_cycles(0), extra, pause_low, pause_high);
    if (extra < pause_low || extra > pause_high) begin
      fail($sformatf("issue did not stop at the end of group %0d: pause %0d, expected %0d to %0d", stop_group,
                     extra, pause_low, pause_high));
    end

    // Pass 0 drains while map 1 waits
    while (!(res_valid)) begin
      @(posedge clk);
    end
    wait_core_cycles(8);
    expect_register(ADDR_STATUS, 32'(MAP_SORTED << 6 | MAP_IN_USE << 4 | 2), "STATUS while pass 0 drains");
    expect_register(ADDR_MAP_STATUS + 8'd0, 32'h0, "MAP_STATUS 0 after its last step", MAP_VALID);
    check_group_keep(0, -1);
    expect_register(ADDR_MAP_STATUS + 8'd1, MAP_VALID | 32'd1, "MAP_STATUS 1 waiting");
    res_mode = READY_ALWAYS;
    wait_results(ROWS);
    wait_core_cycles(8);
    expect_register(ADDR_STATUS, 32'(MAP_SORTED << 6 | MAP_FREE << 4), "STATUS after pass 0 drained");

    // Map 2 goes into buffer 0 with pass number 2, and INDEX_ERRORS is cleared while it counts
    nbr_limit = 3 * ROWS;
    while (!(nbr_next >= knob(3))) begin
      @(posedge clk);
    end
    reg_write_old(ADDR_INDEX_ERRORS, 32'h0, index_cleared);
    wait_register(ADDR_MAP_STATUS + 8'd0, MAP_VALID, MAP_VALID, 100, "map 2 sorted");
    expect_register(ADDR_MAP_STATUS + 8'd0, MAP_VALID | 32'd2, "MAP_STATUS 0 holds map 2");
    check_group_keep(0, 2);
    expect_register(ADDR_STATUS, 32'(MAP_SORTED << 6 | MAP_SORTED << 4), "STATUS with maps 1 and 2 sorted");

    // Pass 1 with dropped beats, and BEAT_ERRORS cleared during a run of them
    ld_limit = pass_start(2);
    while (!(ld_next >= knob(2))) begin
      @(posedge clk);
    end
    reg_write_old(ADDR_BEAT_ERRORS, 32'h0, beat_cleared);
    wait_results(2 * ROWS);
    wait_cycles_idle();
    expect_register(ADDR_PASS_COUNT, 32'h2, "PASS_COUNT after pass 1");
    expect_register(ADDR_PASS_CYCLES, 32'(expected_cycles(1)), "PASS_CYCLES of pass 1");
    // A clear that meets an increment keeps that increment, so nothing is lost or counted twice
    reg_read(ADDR_BEAT_ERRORS, value);
    $display("BEAT_ERRORS %0d before the clear, %0d after", beat_cleared, value);
    if (beat_cleared + value != expect_file[EXPECT_BEAT_ERRORS] || beat_cleared == 0 || value == 0) begin
      fail($sformatf("BEAT_ERRORS %0d before the clear and %0d after, expected %0d in all", beat_cleared, value,
                     expect_file[EXPECT_BEAT_ERRORS]));
    end

    // Likewise PASS_COUNT and BEAT_ERRORS
    expect_write(ADDR_PASS_COUNT, 32'hFFFF_FFFF, 32'h2, "PASS_COUNT");
    expect_register(ADDR_BEAT_ERRORS, value, "BEAT_ERRORS after a write to PASS_COUNT");

    expect_write(ADDR_BEAT_ERRORS, 32'h5A5A, value, "BEAT_ERRORS");
    expect_register(ADDR_BEAT_ERRORS, 32'h0, "BEAT_ERRORS after clearing");
    reg_read(ADDR_INDEX_ERRORS, value);
    $display("INDEX_ERRORS %0d before the clear, %0d after", index_cleared, value);
    if (index_cleared + value != expect_file[EXPECT_MAP_INDEX_ERRORS + 2] || index_cleared == 0 || value == 0) begin
      fail($sformatf("INDEX_ERRORS %0d before the clear and %0d after, expected %0d in all", index_cleared, value,
                     expect_file[EXPECT_MAP_INDEX_ERRORS + 2]));
    end
    expect_register(ADDR_MAP_STATUS + 8'd1, 32'h0, "MAP_STATUS 1 after its last step", MAP_VALID);
    check_group_keep(1, -1);
    expect_register(ADDR_MAP_STATUS + 8'd0, MAP_VALID | 32'd2, "MAP_STATUS 0 still holds map 2");
    expect_register(ADDR_STATUS, 32'(MAP_FREE << 6 | MAP_SORTED << 4), "STATUS at the end");
  endtask

  // Asserts rst_n alone and restarts every stream at the given pass
  task automatic core_reset_begin(input int restart_pass);
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b0;
    nbr_restart_index = ROWS * restart_pass;
    nbr_restart = 1'b1;
    ld_restart_index = pass_start(restart_pass);
    ld_restart = 1'b1;
    res_mode = READY_HOLD;
    wait_core_cycles(4);
    res_index = ROWS * restart_pass;
    pass_base = restart_pass;
    res_mode = READY_ALWAYS;
  endtask

  task automatic core_reset_end();
    @(posedge clk);
    #(drive_delay);
    rst_n = 1'b1;
    first_beat_pending = 1'b1;
  endtask

  // Waits for reg_ack; if the core reset has lasted long enough, ends it and keeps waiting
  task automatic reg_wait_ack_in_reset(output logic [31:0] rdata);
    longint unsigned deadline;
    deadline = cycle + 200;
    do begin
      @(negedge reg_clk);
      if (!rst_n && cycle >= deadline) begin
        note("register port waits for the core reset to end before answering");
        core_reset_end();
      end
    end while (!reg_ack);
    if (!rst_n) begin
      note("register port answered during the core reset");
    end
    rdata = reg_rdata;
    reg_ack_cycle = cycle;
  endtask

  task automatic report_ports(input string label, input bit nbr_seen, input bit ld_seen, input bit res_seen);
    $display("%s: high in the 16 cycles before it: nbr_ready %0d, ld_ready %0d, res_valid %0d", label, nbr_seen,
             ld_seen, res_seen);
  endtask

  task automatic run_reset_core();
    logic [31:0] value;
    bit nbr_seen;
    bit ld_seen;
    bit res_seen;
    int restart;

    // Pass 0 completes, pass 1 issues while pass 0's results wait
    reset_checks = 1'b1;
    nbr_limit = 2 * ROWS;
    ld_limit = pass_start(2);
    while (!(res_index >= knob(1))) begin
      @(posedge clk);
    end
    res_mode = READY_HOLD;
    while (!(ld_next >= knob(0))) begin
      @(posedge clk);
    end
    wait_cycles_idle();
    nbr_seen = 1'b0;
    ld_seen = 1'b0;
    res_seen = 1'b0;
    repeat (16) begin
      @(negedge clk);
      nbr_seen |= nbr_ready;
      ld_seen |= ld_ready;
      res_seen |= res_valid;
    end
    report_ports("first reset", nbr_seen, ld_seen, res_seen);
    restart = knob(2);
    core_reset_begin(restart);
    nbr_limit = ROWS * (restart + 3);
    ld_limit = pass_start(restart + 2);

    // A write during the reset is answered with 0 and not performed. The answer may come in the reset
    // or once the core leaves it; either way the core leaves reset with the request still up.
    wait_core_cycles(8);
    reg_lock();
    reg_raise(1'b1, ADDR_CONTROL, 32'h0);
    reg_wait_ack_in_reset(value);
    if (value !== 32'h0) begin
      fail($sformatf("write during core reset returned 0x%08h, expected 0", value));
    end
    if (!rst_n) begin
      core_reset_end();
    end
    reg_drop();
    reg_unlock();
    wait_core_cycles(8);
    expect_register(ADDR_CONTROL, 32'h1, "CONTROL after a write during core reset");
    expect_register(ADDR_PASS_COUNT, 32'h0, "PASS_COUNT after core reset");
    expect_register(ADDR_INDEX_ERRORS, 32'h0, "INDEX_ERRORS after core reset");
    expect_register(ADDR_BEAT_ERRORS, 32'h0, "BEAT_ERRORS after core reset");
    expect_register(ADDR_MAP_STATUS + 8'd1, 32'h0, "MAP_STATUS 1 after core reset", MAP_VALID);
    wait_register(ADDR_MAP_STATUS + 8'd0, MAP_VALID, MAP_VALID, 200, "first map after reset sorted");
    expect_register(ADDR_MAP_STATUS + 8'd0, MAP_VALID | 32'd0, "pass number restarts after core reset");

    // Pass restart completes exactly; pass restart + 1 issues while map restart + 2 is written slowly
    wait_results(ROWS * (restart + 1));
    while (!(ld_next >= knob(3) && nbr_next >= knob(4))) begin
      @(posedge clk);
    end
    wait_cycles_idle();
    nbr_seen = 1'b0;
    ld_seen = 1'b0;
    res_seen = 1'b0;
    repeat (16) begin
      @(negedge clk);
      nbr_seen |= nbr_ready;
      ld_seen |= ld_ready;
      res_seen |= res_valid;
    end
    report_ports("second reset", nbr_seen, ld_seen, res_seen);

    // A request raised just ahead of the reset is answered, performed or not
    reg_lock();
    reg_raise(1'b0, ADDR_ID, '0);
    restart = knob(5);
    core_reset_begin(restart);
    nbr_limit = ROWS * (restart + 1);
    ld_limit = pass_start(restart + 1);
    reg_wait_ack_in_reset(value);
    if (value !== 32'h0 && value !== ID_VALUE) begin
      fail($sformatf("read of ID across core reset returned 0x%08h", value));
    end
    reg_drop();
    if (!rst_n) begin
      reg_raise(1'b0, ADDR_ID, '0);
      reg_wait_ack_in_reset(value);
      if (value !== 32'h0) begin
        fail($sformatf("read of ID during core reset returned 0x%08h, expected 0", value));
      end
      reg_drop();
    end
    reg_unlock();
    if (!rst_n) begin
      core_reset_end();
    end

    // The last pass runs exactly, with beats offered from the first cycle
    wait_results(ROWS * (restart + 1));
    wait_cycles_idle();
    expect_register(ADDR_PASS_COUNT, 32'h1, "PASS_COUNT after the last pass");
    expect_register(ADDR_INDEX_ERRORS, expect_file[EXPECT_MAP_INDEX_ERRORS + restart], "INDEX_ERRORS since reset");
    expect_register(ADDR_BEAT_ERRORS, 32'h0, "BEAT_ERRORS since reset");
    check_idle();
  endtask

  task automatic reg_reset_pulse(input int length);
    reg_rst_n = 1'b0;
    repeat (length) @(posedge reg_clk);
    #(reg_drive_delay);
    reg_rst_n = 1'b1;
  endtask

  task automatic run_reset_reg();
    logic [31:0] value;
    int index_errors;

    reset_checks = 1'b1;
    cycles_check[0] = CYCLES_EXACT;
    cycles_check[1] = CYCLES_EXACT;
    stream_all();
    while (!(ld_next >= knob(0))) begin
      @(posedge clk);
    end
    index_errors = int'(expect_file[EXPECT_INDEX_ERRORS]);
    reg_lock();

    // Reset while an answered request is still up: it is performed again afterwards
    reg_raise(1'b0, ADDR_INDEX_ERRORS, '0);
    reg_wait_ack(value);
    if (value !== 32'(index_errors)) begin
      fail($sformatf("INDEX_ERRORS 0x%08h, expected %0d", value, index_errors));
    end
    @(posedge reg_clk);
    #(reg_drive_delay);
    reg_reset_pulse(8);
    reg_wait_ack(value);
    if (value !== 32'(index_errors)) begin
      fail($sformatf("request held across a register-port reset returned 0x%08h, expected %0d", value,
                     index_errors));
    end
    reg_drop();

    // Reset before the answer
    reg_raise(1'b0, ADDR_ID, '0);
    @(posedge reg_clk);
    #(reg_drive_delay);
    reg_reset_pulse(8);
    reg_wait_ack(value);
    if (value !== ID_VALUE) begin
      fail($sformatf("request raised before a register-port reset returned 0x%08h", value));
    end
    reg_drop();

    // A request in the first cycle after the reset ends
    @(posedge reg_clk);
    #(reg_drive_delay);
    reg_rst_n = 1'b0;
    repeat (8) @(posedge reg_clk);
    #(reg_drive_delay);
    reg_rst_n = 1'b1;
    reg_req = 1'b1;
    reg_write = 1'b1;
    reg_addr = ADDR_INDEX_ERRORS;
    reg_wdata = 32'hFFFF_FFFF;
    reg_wait_ack(value);
    if (value !== 32'(index_errors)) begin
      fail($sformatf("clearing write right after a register-port reset returned 0x%08h, expected %0d", value,
                     index_errors));
    end
    reg_drop();
    reg_access_locked(1'b0, ADDR_INDEX_ERRORS, '0, value);
    if (value !== 32'h0) begin
      fail($sformatf("INDEX_ERRORS 0x%08h after clearing", value));
    end
    reg_access_locked(1'b0, ADDR_CONTROL, '0, value);
    if (value !== 32'h1) begin
      fail($sformatf("CONTROL 0x%08h after register-port resets", value));
    end
    reg_unlock();
    if (res_index > 0) begin
      note("pass 0 finished before the register-port resets ended");
    end

    wait_results(ROWS * int'(expect_file[EXPECT_PASSES]));
    wait_cycles_idle();
    expect_register(ADDR_PASS_COUNT, 32'h2, "PASS_COUNT");
    expect_register(ADDR_BEAT_ERRORS, 32'h0, "BEAT_ERRORS");
    check_idle();
  endtask

  initial begin
    load_case();
    release_resets();
    case (test_name)
      "workload": run_workload();
      "skips": run_stream(CYCLES_EXACT);
      "one_offset": run_one_offset();
      "params": run_stream(CYCLES_EXACT);
      "conflicts": run_stream(CYCLES_EXACT);
      "backpressure": run_backpressure();
      "errors": run_errors();
      "registers": run_registers();
      "reset_core": run_reset_core();
      "reset_reg": run_reset_reg();
      default: fail($sformatf("unknown test %s", test_name));
    endcase
    finish_run();
  end

endmodule
