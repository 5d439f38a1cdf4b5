`timescale 1ps/1ps
// Register port under resets of either domain, with crossing data held from its first sample to its use
module reg_port_tb;

  localparam int CLK_PERIOD = 943;
  localparam int CLK_HIGH = 471;
  localparam int CLK_LOW = CLK_PERIOD - CLK_HIGH;
  localparam int REG_PERIOD = 4000;

  // Each sweep step moves the reset 10 ps later and the core clock phase by a
  // stride that is prime to the clock period. The reset is sampled on its own
  // clock, so the phase step is what brings its edge close to the other
  // domain's sampling edges.
  localparam int SWEEP_STEPS = 2000;
  localparam int RESET_STEP = 10;
  localparam int PHASE_STRIDE = 367;

  // Iteration timing, in ps from the iteration start
  localparam int START_RESET = 32000;
  localparam int REQUEST_TIME = 80000;
  localparam int SETTLE_TIME = 20000;
  localparam int ACK_TIMEOUT = 60;
  localparam longint WATCHDOG = 64'd5_000_000_000;

  localparam int SHORT_CORE_RESET = 8 * CLK_PERIOD;
  localparam int LONG_CORE_RESET = 20000;
  localparam int SHORT_REG_RESET = 8 * REG_PERIOD;

  // In the second register-port sweep the core reset spans the request, so
  // the core copies it only after its own reset ends, about 14 ns after the
  // request. That copy is the one a register-port reset can reach.
  localparam int HELD_CORE_FALL = -4000;
  localparam int HELD_CORE_RESET = 12800;
  localparam int PORT_RESET_FIRST = -16000;

  localparam logic [7:0]  ID_ADDRESS = 8'h00;
  localparam logic [31:0] ID_VALUE = 32'h5CE0_0100;
  localparam logic [7:0]  WORD_ADDRESS = 8'hA6;
  localparam logic [31:0] WORD_DATA = 32'hC35A_96E1;

  // Port states as the RTL encodes them
  localparam logic [1:0] PORT_IDLE = 2'd0;
  localparam logic [1:0] PORT_WAIT = 2'd1;

  localparam int CASES = 4;

  // Clocks and resets
  logic clk = 1'b0;
  logic reg_clk = 1'b0;
  logic rst_n = 1'b0;
  logic reg_rst_n = 1'b0;
  logic core_rst_n;
  logic reg_port_rst_n;
  logic reg_domain_rst_n;

  boldo_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (1'b0),
    .port_rst_n (),
    .rst_n      (core_rst_n)
  );

  boldo_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .test_mode  (1'b0),
    .port_rst_n (reg_port_rst_n),
    .rst_n      (reg_domain_rst_n)
  );

  // Port
  logic        reg_req = 1'b0;
  logic        reg_write = 1'b0;
  logic [7:0]  reg_addr = '0;
  logic [31:0] reg_wdata = '0;
  logic        reg_ack;
  logic [31:0] reg_rdata;
  logic        access_valid;
  logic        access_write;
  logic [7:0]  access_addr;
  logic [31:0] access_wdata;
  logic [31:0] access_rdata;

  boldo_reg_port u_reg_port (
    .reg_clk          (reg_clk),
    .reg_port_rst_n   (reg_port_rst_n),
    .reg_domain_rst_n (reg_domain_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (reg_ack),
    .reg_rdata        (reg_rdata),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_addr      (access_addr),
    .access_wdata     (access_wdata),
    .access_rdata     (access_rdata)
  );

  // Results
  int    current_case = 0;
  int    iterations [CASES];
  int    loads [CASES];
  int    loads_in_reset [CASES];
  int    copies [CASES];
  int    copies_in_reset [CASES];
  int    acknowledges [CASES];
  int    performed [CASES];
  time   answer_settled [CASES];
  time   answer_kept [CASES];
  time   answer_reset_gap [CASES];
  time   request_settled [CASES];
  time   request_kept [CASES];
  time   request_reset_gap [CASES];
  int    failures = 0;
  string first_reason = "";

  task automatic fail(input string reason);
    if (failures < 10) begin
      $display("failure: %s", reason);
    end
    if (failures == 0) begin
      first_reason = reason;
    end
    failures++;
  endtask

  function automatic time smaller(input time a, input time b);
    return a < b ? a : b;
  endfunction

  function automatic string case_name(input int index);
    case (index)
      0: return "core reset 8 cycles";
      1: return "core reset 20 ns";
      2: return "port reset, core running";
      default: return "port reset, core held";
    endcase
  endfunction

  function automatic string picoseconds(input time value);
    if (value == '1) begin
      return "-";
    end
    return $sformatf("%0d ps", value);
  endfunction

  // Core register file: ID and one writable word
  logic [31:0] word_q;
  int          performed_now;

  always_comb begin
    access_rdata = '0;
    if (access_addr == ID_ADDRESS) begin
      access_rdata = ID_VALUE;
    end else if (access_addr == WORD_ADDRESS) begin
      access_rdata = word_q;
    end
  end

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      word_q <= '0;
    end else if (access_valid === 1'b1) begin
      performed[current_case]++;
      performed_now++;
      if (access_write !== reg_write || access_addr !== reg_addr || (reg_write && access_wdata !== reg_wdata)) begin
        fail($sformatf("performed access write %b address %h data %h at %t, raised write %b address %h data %h",
                       access_write, access_addr, access_wdata, $time, reg_write, reg_addr, reg_wdata));
      end
      if (access_write && access_addr == WORD_ADDRESS) begin
        word_q <= access_wdata;
      end
    end
  end

  // Answer crossing, on reg_clk. The answer data is sampled where the first
  // synchronizer flop takes the answer level, and must not change until the
  // edge that loads it into reg_rdata.
  logic        answer_seen = 1'b0;
  logic [31:0] answer_sample;
  time         answer_sample_time;
  time         answer_change_time = 0;
  time         last_load_time = 0;
  logic        load_open = 1'b0;
  time         core_clear_time = 0;

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      core_clear_time = $time;
    end
  end

  always @(u_reg_port.answer_data_q) begin
    answer_change_time = $time;
    if (load_open) begin
      answer_kept[current_case] = smaller(answer_kept[current_case], $time - last_load_time);
      load_open = 1'b0;
    end
    if (last_load_time == $time && answer_seen) begin
      fail($sformatf("answer data changed at the load edge %t, loaded %h, now %h",
                     $time, answer_sample, u_reg_port.answer_data_q));
    end
  end

  always @(posedge reg_clk) begin
    if (reg_domain_rst_n === 1'b1) begin
      if (u_reg_port.port_state_q == PORT_IDLE && reg_req === 1'b1) begin
        answer_seen = 1'b0;
      end
      if (u_reg_port.port_state_q == PORT_WAIT && u_reg_port.answer_sync === 1'b1) begin
        loads[current_case]++;
        last_load_time = $time;
        load_open = 1'b1;
        if (!answer_seen) begin
          fail($sformatf("answer loaded at %t without its level first seen in this request", $time));
        end else begin
          if (u_reg_port.answer_data_q !== answer_sample || answer_change_time >= answer_sample_time) begin
            fail($sformatf("answer data changed under the load: sampled %h at %t, loaded %h at %t, last change at %t",
                           answer_sample, answer_sample_time, u_reg_port.answer_data_q, $time, answer_change_time));
          end
          answer_settled[current_case] = smaller(answer_settled[current_case], $time - answer_change_time);
          if (core_clear_time >= answer_sample_time) begin
            loads_in_reset[current_case]++;
            answer_reset_gap[current_case] = smaller(answer_reset_gap[current_case], $time - core_clear_time);
          end
        end
      end else if (u_reg_port.port_state_q == PORT_WAIT && u_reg_port.u_answer_sync.stage1_q === 1'b0 &&
                   u_reg_port.answer_level_q === 1'b1) begin
        answer_seen = 1'b1;
        answer_sample = u_reg_port.answer_data_q;
        answer_sample_time = $time;
      end
    end
  end

  // Request crossing, on clk. The held request is sampled where the first
  // synchronizer flop takes the request level, and must not change until the
  // edge that copies it into the core.
  logic        request_seen = 1'b0;
  logic        hold_write_sample;
  logic [7:0]  hold_addr_sample;
  logic [31:0] hold_wdata_sample;
  time         request_sample_time;
  time         hold_change_time = 0;
  time         last_copy_time = 0;
  logic        copy_open = 1'b0;
  time         reg_clear_time = 0;

  always @(posedge reg_clk) begin
    if (reg_domain_rst_n === 1'b0) begin
      reg_clear_time = $time;
    end
  end

  always @(u_reg_port.hold_write_q or u_reg_port.hold_addr_q or u_reg_port.hold_wdata_q) begin
    hold_change_time = $time;
    if (copy_open) begin
      request_kept[current_case] = smaller(request_kept[current_case], $time - last_copy_time);
      copy_open = 1'b0;
    end
    if (last_copy_time == $time && request_seen) begin
      fail($sformatf("held request changed at the copy edge %t", $time));
    end
  end

  always @(posedge clk) begin
    // Copy condition of the RTL
    if (core_rst_n === 1'b1 && u_reg_port.request_sync === 1'b1 && u_reg_port.answer_level_q === 1'b0 &&
        u_reg_port.captured_q === 1'b0) begin
      copies[current_case]++;
      last_copy_time = $time;
      copy_open = 1'b1;
      if (!request_seen) begin
        fail($sformatf("request copied at %t without its level first seen", $time));
      end else begin
        if (u_reg_port.hold_write_q !== hold_write_sample || u_reg_port.hold_addr_q !== hold_addr_sample ||
            u_reg_port.hold_wdata_q !== hold_wdata_sample || hold_change_time >= request_sample_time) begin
          fail($sformatf({"held request changed under the copy: sampled write %b address %h data %h at %t, ",
                          "copied write %b address %h data %h at %t, last change at %t"},
                         hold_write_sample, hold_addr_sample, hold_wdata_sample, request_sample_time,
                         u_reg_port.hold_write_q, u_reg_port.hold_addr_q, u_reg_port.hold_wdata_q, $time,
                         hold_change_time));
        end
        request_settled[current_case] = smaller(request_settled[current_case], $time - hold_change_time);
        if (reg_clear_time >= request_sample_time) begin
          copies_in_reset[current_case]++;
          request_reset_gap[current_case] = smaller(request_reset_gap[current_case], $time - reg_clear_time);
        end
      end
    end
    if (u_reg_port.u_request_sync.stage1_q === 1'b0 && u_reg_port.request_level_q === 1'b1) begin
      request_seen = 1'b1;
      hold_write_sample = u_reg_port.hold_write_q;
      hold_addr_sample = u_reg_port.hold_addr_q;
      hold_wdata_sample = u_reg_port.hold_wdata_q;
      request_sample_time = $time;
    end
  end

  // Requester, four-phase on reg_clk falling edges. A read returns the
  // register or 0, a write the word's old value or 0.
  task automatic access(input logic write, input logic [31:0] data);
    int waited;
    reg_write = write;
    reg_addr = write ? WORD_ADDRESS : ID_ADDRESS;
    reg_wdata = write ? data : '0;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for a request raised %0d reg_clk cycles before %t", waited, $time));
      reg_req = 1'b0;
      return;
    end
    acknowledges[current_case]++;
    if (!write && reg_rdata !== ID_VALUE && reg_rdata !== '0) begin
      fail($sformatf("read of %h returned %h at %t", ID_ADDRESS, reg_rdata, $time));
    end
    if (write && reg_rdata !== data && reg_rdata !== '0) begin
      fail($sformatf("write of %h to %h returned %h at %t", data, WORD_ADDRESS, reg_rdata, $time));
    end
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high at %t", $time));
    end
  endtask

  // The second read starts on the edge where the first acknowledge is seen
  // low, the earliest a requester can, to meet any answer still in flight.
  task automatic host(input longint start, input logic write, input logic [31:0] data);
    #(start - $time);
    access(write, data);
    access(1'b0, '0);
  endtask

  task automatic pulse_core_reset(input longint start, input int length);
    if (length > 0) begin
      #(start - $time);
      rst_n = 1'b0;
      #(length);
      rst_n = 1'b1;
    end
  endtask

  task automatic pulse_reg_reset(input longint start, input int length);
    if (length > 0) begin
      #(start - $time);
      reg_rst_n = 1'b0;
      #(length);
      reg_rst_n = 1'b1;
    end
  endtask

  // One iteration: both clocks restarted with the given phase, both resets
  // from the start, then the requests, with reset pulses timed from the first
  task automatic run_iteration(input int phase, input logic write, input logic [31:0] data, input int core_fall,
                               input int core_length, input int reg_fall, input int reg_length,
                               input int most_performed);
    longint origin;
    origin = $time;
    performed_now = 0;
    clk = 1'b0;
    reg_clk = 1'b0;
    rst_n = 1'b0;
    reg_rst_n = 1'b0;
    fork
      forever begin
        #(REG_PERIOD / 2);
        reg_clk = ~reg_clk;
      end
      begin
        #(phase);
        forever begin
          #(CLK_LOW);
          clk = 1'b1;
          #(CLK_HIGH);
          clk = 1'b0;
        end
      end
      begin
        #(START_RESET);
        rst_n = 1'b1;
        reg_rst_n = 1'b1;
        fork
          host(origin + REQUEST_TIME, write, data);
          pulse_core_reset(origin + REQUEST_TIME + core_fall, core_length);
          pulse_reg_reset(origin + REQUEST_TIME + reg_fall, reg_length);
        join
        #(SETTLE_TIME);
      end
    join_any
    disable fork;
    iterations[current_case]++;
    if (performed_now > most_performed) begin
      fail($sformatf("requests from %t performed %0d accesses, at most %0d expected", origin + REQUEST_TIME,
                     performed_now, most_performed));
    end
  endtask

  initial begin
    $timeformat(-9, 3, " ns", 0);
    for (int index = 0; index < CASES; index++) begin
      iterations[index] = 0;
      loads[index] = 0;
      loads_in_reset[index] = 0;
      copies[index] = 0;
      copies_in_reset[index] = 0;
      acknowledges[index] = 0;
      performed[index] = 0;
      answer_settled[index] = '1;
      answer_kept[index] = '1;
      answer_reset_gap[index] = '1;
      request_settled[index] = '1;
      request_kept[index] = '1;
      request_reset_gap[index] = '1;
    end

    // Core reset across the answer of a read
    for (int length = 0; length < 2; length++) begin
      current_case = length;
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        run_iteration((step * PHASE_STRIDE) % CLK_PERIOD, 1'b0, '0, step * RESET_STEP,
                      length == 0 ? SHORT_CORE_RESET : LONG_CORE_RESET, 0, 0, 2);
      end
    end

    // Register-port reset across the core's copy of a write, with the core
    // running and with the core held in reset until after the request. The
    // written data alternates with its complement, so every bit of the held
    // data changes from one request to the next.
    for (int held = 0; held < 2; held++) begin
      current_case = 2 + held;
      for (int step = 0; step < SWEEP_STEPS; step++) begin
        run_iteration((step * PHASE_STRIDE) % CLK_PERIOD, 1'b1, step % 2 ? ~WORD_DATA : WORD_DATA, HELD_CORE_FALL,
                      held ? HELD_CORE_RESET : 0, PORT_RESET_FIRST + step * RESET_STEP, SHORT_REG_RESET, 3);
      end
    end

    // Summary
    for (int index = 0; index < CASES; index++) begin
      $display("%s: %0d steps, %0d acknowledges, %0d accesses performed", case_name(index), iterations[index],
               acknowledges[index], performed[index]);
      $display({"  answer: %0d loads, %0d after a core reset edge, nearest edge %s before the load, ",
                "data settled %s before a load and kept %s after"},
               loads[index], loads_in_reset[index], picoseconds(answer_reset_gap[index]),
               picoseconds(answer_settled[index]), picoseconds(answer_kept[index]));
      $display({"  request: %0d copies, %0d after a port reset edge, nearest edge %s before the copy, ",
                "data settled %s before a copy and kept %s after"},
               copies[index], copies_in_reset[index], picoseconds(request_reset_gap[index]),
               picoseconds(request_settled[index]), picoseconds(request_kept[index]));
    end

    // A sweep whose reset never reached its crossing has checked nothing.
    // With the core running, the copy follows the first sample within two
    // core cycles, sooner than any reg_clk edge after the request, so only
    // the held case can put a port reset between them.
    for (int index = 0; index < CASES; index++) begin
      if (loads[index] == 0 || copies[index] == 0) begin
        fail($sformatf("%s: no answer load or no request copy checked", case_name(index)));
      end
    end
    for (int index = 0; index < 2; index++) begin
      if (loads_in_reset[index] == 0) begin
        fail($sformatf("%s: no answer load with a core reset between sample and load", case_name(index)));
      end
    end
    if (copies_in_reset[3] == 0) begin
      fail($sformatf("%s: no request copy with a port reset between sample and copy", case_name(3)));
    end

    if (failures != 0) begin
      $display("%0d failures", failures);
      $display("REG-PORT FAIL: %s", first_reason);
      $fatal(1);
    end
    $display({"REG-PORT PASS (%0d iterations, %0d answer loads with %0d across a core reset, ",
              "%0d request copies with %0d across a port reset)"},
             iterations[0] + iterations[1] + iterations[2] + iterations[3],
             loads[0] + loads[1] + loads[2] + loads[3], loads_in_reset[0] + loads_in_reset[1],
             copies[0] + copies[1] + copies[2] + copies[3], copies_in_reset[2] + copies_in_reset[3]);
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG);
    $display("REG-PORT FAIL: watchdog at %t", $time);
    $fatal(1);
  end

endmodule
