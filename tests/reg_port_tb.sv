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
  localparam longint WATCHDOG = 64'd10_000_000_000;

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
  localparam logic [7:0]  CONTROL_ADDRESS = 8'h01;
  localparam logic [31:0] CONTROL_VALUE = 32'h0000_0001;

  // Late-answer sweep, for each crossing delay. The core reset falls 4 to
  // 8 ns after the first read and lasts from eight core cycles upward.
  localparam int DELAYS = 3;
  localparam int LATE_PHASES = 32;
  localparam int LATE_PHASE_STEP = 30;
  localparam int LATE_FALLS = 17;
  localparam int LATE_FALL_FIRST = 4000;
  localparam int LATE_FALL_STEP = 250;
  localparam int LATE_LENGTHS = 13;
  localparam int LATE_LENGTH_STEP = 250;
  localparam int LATE_READS = 4;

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

  // Late-answer results, by crossing delay
  int    late_steps [DELAYS];
  int    late_acknowledges [DELAYS];
  int    zero_reads [DELAYS];
  int    late_performed [DELAYS];
  int    answered_twice [DELAYS];
  int    answers_past_release [DELAYS];
  time   answer_release_gap [DELAYS];
  int    failed_steps [DELAYS];

  // Late-answer state of the current step. Requests are numbered from the
  // first read of the step, on the requester's side and as the core sees
  // their levels rise.
  logic  crossings_delayed = 1'b0;
  int    delay_index = 0;
  int    crossing_delay = 0;
  int    host_request = -1;
  int    core_request = -1;
  int    pulse_request = -1;
  int    answers [LATE_READS];
  int    performed_by_request [LATE_READS];
  logic  zero_allowed [LATE_READS];
  time   first_answer_time [LATE_READS];
  time   answer_end_time [LATE_READS];
  time   ack_rise_time [LATE_READS];
  time   ack_fall_time [LATE_READS];
  time   core_fall_time;
  time   core_release_time;
  int    step_phase;
  int    step_fall;
  int    step_length;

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

  // Crossing delays, up to the functional SDC's 943 ps max delay
  function automatic int crossing_delay_ps(input int index);
    case (index)
      0: return 0;
      1: return 650;
      default: return 943;
    endcase
  endfunction

  function automatic string picoseconds(input time value);
    if (value == '1) begin
      return "-";
    end
    return $sformatf("%0d ps", value);
  endfunction

  // Core register file: ID, CONTROL at its reset value and one writable word
  logic [31:0] word_q;
  int          performed_now;

  function automatic logic [31:0] register_value(input logic [7:0] address, input logic [31:0] word);
    case (address)
      ID_ADDRESS: return ID_VALUE;
      CONTROL_ADDRESS: return CONTROL_VALUE;
      WORD_ADDRESS: return word;
      default: return '0;
    endcase
  endfunction

  assign access_rdata = register_value(access_addr, word_q);

  always @(posedge clk) begin
    if (core_rst_n === 1'b0) begin
      word_q <= '0;
    end else if (access_valid === 1'b1) begin
      if (crossings_delayed) begin
        if (core_request >= 0 && core_request < LATE_READS) begin
          performed_by_request[core_request]++;
        end
      end else begin
        performed[current_case]++;
      end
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
    if (reg_domain_rst_n === 1'b1 && !crossings_delayed) begin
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
    if (!crossings_delayed && core_rst_n === 1'b1 && u_reg_port.request_sync === 1'b1 &&
        u_reg_port.answer_level_q === 1'b0 && u_reg_port.captured_q === 1'b0) begin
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
    if (!crossings_delayed && u_reg_port.u_request_sync.stage1_q === 1'b0 && u_reg_port.request_level_q === 1'b1) begin
      request_seen = 1'b1;
      hold_write_sample = u_reg_port.hold_write_q;
      hold_addr_sample = u_reg_port.hold_addr_q;
      hold_wdata_sample = u_reg_port.hold_wdata_q;
      request_sample_time = $time;
    end
  end

  // Delayed crossings. Icarus merges a port with the signal that drives it,
  // so no delay can go on a synchronizer input. Bench flops that sample the
  // delayed levels are forced onto the first synchronizer flops instead.
  logic        request_level_delayed = 1'b0;
  logic        answer_level_delayed = 1'b0;
  logic [31:0] answer_data_delayed = '0;
  logic        request_stage_q = 1'b0;
  logic        answer_stage_q = 1'b0;

  // The answer data is loaded inside the port and has no net of its own to
  // delay. A second port, driven alike and forced onto the same bench flops,
  // keeps the undelayed answer data, and its delayed copy is forced onto
  // answer_data_q of the port under test, where only the reg_clk side reads
  // it.
  logic [7:0]  shadow_access_addr;
  logic [31:0] shadow_access_rdata;

  boldo_reg_port u_shadow_port (
    .reg_clk          (reg_clk),
    .reg_port_rst_n   (reg_port_rst_n),
    .reg_domain_rst_n (reg_domain_rst_n),
    .reg_req          (reg_req),
    .reg_write        (reg_write),
    .reg_addr         (reg_addr),
    .reg_wdata        (reg_wdata),
    .reg_ack          (),
    .reg_rdata        (),
    .clk              (clk),
    .rst_n            (core_rst_n),
    .access_valid     (),
    .access_write     (),
    .access_addr      (shadow_access_addr),
    .access_wdata     (),
    .access_rdata     (shadow_access_rdata)
  );

  assign shadow_access_rdata = register_value(shadow_access_addr, word_q);

  always @(u_reg_port.request_level_q) begin
    request_level_delayed <= #(crossing_delay) u_reg_port.request_level_q;
  end

  always @(u_reg_port.answer_level_q) begin
    answer_level_delayed <= #(crossing_delay) u_reg_port.answer_level_q;
  end

  always @(u_shadow_port.answer_data_q) begin
    answer_data_delayed <= #(crossing_delay) u_shadow_port.answer_data_q;
  end

  always @(posedge clk) begin
    request_stage_q <= request_level_delayed;
  end

  always @(posedge reg_clk) begin
    answer_stage_q <= answer_level_delayed;
  end

  // Both ports' core sides must agree, or the delayed data is not this port's
  always @(posedge clk) begin
    if (crossings_delayed && host_request >= 0 && core_rst_n === 1'b1 &&
        u_shadow_port.answer_level_q !== u_reg_port.answer_level_q) begin
      fail($sformatf("second port's answer level %b, port under test %b at %t", u_shadow_port.answer_level_q,
                     u_reg_port.answer_level_q, $time));
    end
  end

  // Core reset edges
  always @(posedge core_rst_n) begin
    core_release_time = $time;
  end

  // Requests as the core sees their levels rise
  always @(posedge request_level_delayed) begin
    if (crossings_delayed) begin
      core_request++;
    end
  end

  // Core answers, with the time each one ends at the reg_clk side. An answer
  // that is still high at the edge where its request's acknowledge falls can
  // be sampled after PORT_RELEASE has ended.
  always @(u_reg_port.answer_level_q) begin
    if (crossings_delayed) begin
      if (u_reg_port.answer_level_q === 1'b1 && core_request >= 0 && core_request < LATE_READS) begin
        pulse_request = core_request;
        if (answers[pulse_request] == 0) begin
          first_answer_time[pulse_request] = $time;
        end
        answers[pulse_request]++;
      end else if (u_reg_port.answer_level_q !== 1'b1 && pulse_request >= 0) begin
        answer_end_time[pulse_request] = $time + crossing_delay;
        if (ack_fall_time[pulse_request] != '1) begin
          answers_past_release[delay_index]++;
        end
        pulse_request = -1;
      end
    end
  end

  always @(reg_ack) begin
    if (crossings_delayed && host_request >= 0) begin
      if (reg_ack === 1'b1) begin
        ack_rise_time[host_request] = $time;
      end else if (reg_ack === 1'b0 && ack_rise_time[host_request] != '1) begin
        ack_fall_time[host_request] = $time;
        if (pulse_request != host_request && answer_end_time[host_request] != '1) begin
          if (answer_end_time[host_request] >= $time) begin
            answers_past_release[delay_index]++;
          end else begin
            answer_release_gap[delay_index] = smaller(answer_release_gap[delay_index],
                                                      $time - answer_end_time[host_request]);
          end
        end
      end
    end
  end

  function automatic string step_text();
    return $sformatf("crossings %0d ps, clk phase %0d ps, rst_n low %0d ps from %0d ps after the first read",
                     crossing_delay, step_phase, step_length, step_fall);
  endfunction

  // Late-answer requester. It drops reg_req at the falling edge where it sees
  // reg_ack, and raises the next read at the falling edge where it sees
  // reg_ack low. A read that the core reset met may return 0: one pending
  // when rst_n falls, or raised before E5 of its release.
  task automatic late_read(input int index, input logic [7:0] address);
    int          waited;
    string       name;
    logic [31:0] expected;
    logic [31:0] acknowledged;
    time         raise_time;
    name = address == ID_ADDRESS ? "ID" : "CONTROL";
    expected = address == ID_ADDRESS ? ID_VALUE : CONTROL_VALUE;
    raise_time = $time;
    host_request = index;
    reg_write = 1'b0;
    reg_addr = address;
    reg_wdata = '0;
    reg_req = 1'b1;

    waited = 0;
    while (reg_ack !== 1'b1 && waited < ACK_TIMEOUT) begin
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b1) begin
      fail($sformatf("no reg_ack for the %s read raised at %t (%s)", name, raise_time, step_text()));
      reg_req = 1'b0;
      return;
    end
    late_acknowledges[delay_index]++;
    acknowledged = reg_rdata;
    if (acknowledged === '0) begin
      zero_reads[delay_index]++;
    end
    zero_allowed[index] = ack_rise_time[index] > core_fall_time &&
                          (core_release_time < core_fall_time || raise_time <= core_release_time);

    // Order, then value
    if (answers[index] == 0) begin
      fail($sformatf({"read acknowledged ahead of its own answer: %s read raised at %t, acknowledged at %t with %h, ",
                      "not yet answered by the core (%s)"},
                     name, raise_time, ack_rise_time[index], acknowledged, step_text()));
    end else if (first_answer_time[index] + crossing_delay >= ack_rise_time[index]) begin
      fail($sformatf({"read acknowledged ahead of its own answer: %s read raised at %t, acknowledged at %t with %h, ",
                      "its answer at %t reaches reg_clk at %t (%s)"},
                     name, raise_time, ack_rise_time[index], acknowledged, first_answer_time[index],
                     first_answer_time[index] + crossing_delay, step_text()));
    end else if (acknowledged !== expected && !(zero_allowed[index] && acknowledged === '0)) begin
      fail($sformatf("read returned a wrong word: %s read raised at %t, acknowledged at %t with %h, expected %h%s (%s)",
                     name, raise_time, ack_rise_time[index], acknowledged, expected, zero_allowed[index] ? " or 0" : "",
                     step_text()));
    end
    reg_req = 1'b0;

    waited = 0;
    while (reg_ack !== 1'b0 && waited < ACK_TIMEOUT) begin
      if (reg_rdata !== acknowledged) begin
        fail($sformatf("reg_rdata changed from %h to %h at %t while reg_ack was high (%s)", acknowledged, reg_rdata,
                       $time, step_text()));
      end
      @(negedge reg_clk);
      waited++;
    end
    if (reg_ack !== 1'b0) begin
      fail($sformatf("reg_ack still high at %t (%s)", $time, step_text()));
    end
  endtask

  // Reads alternate between ID and CONTROL, so an answer taken by the next
  // request shows as a wrong word.
  task automatic late_host(input longint start);
    #(start - $time);
    for (int index = 0; index < LATE_READS; index++) begin
      late_read(index, index % 2 ? CONTROL_ADDRESS : ID_ADDRESS);
    end
  endtask

  // One late-answer step, both clocks restarted as in run_iteration, with
  // the first read met by a core reset
  task automatic run_late_answer(input int phase, input int fall, input int length);
    longint origin;
    int     failures_before;
    origin = $time;
    failures_before = failures;
    step_phase = phase;
    step_fall = fall;
    step_length = length;
    host_request = -1;
    core_request = -1;
    pulse_request = -1;
    for (int index = 0; index < LATE_READS; index++) begin
      answers[index] = 0;
      performed_by_request[index] = 0;
      zero_allowed[index] = 1'b0;
      first_answer_time[index] = '1;
      answer_end_time[index] = '1;
      ack_rise_time[index] = '1;
      ack_fall_time[index] = '1;
    end
    core_fall_time = origin + REQUEST_TIME + fall;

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
          late_host(origin + REQUEST_TIME);
          pulse_core_reset(origin + REQUEST_TIME + fall, length);
        join
        #(SETTLE_TIME);
      end
    join_any
    disable fork;

    // Each read that the reset did not meet is performed exactly once
    late_steps[delay_index]++;
    for (int index = 0; index < LATE_READS; index++) begin
      late_performed[delay_index] += performed_by_request[index];
      if (answers[index] > 1) begin
        answered_twice[delay_index]++;
      end
      if (performed_by_request[index] > 1 || (!zero_allowed[index] && performed_by_request[index] != 1)) begin
        fail($sformatf("read %0d of the step performed %0d times (%s)", index, performed_by_request[index],
                       step_text()));
      end
    end
    if (failures > failures_before) begin
      failed_steps[delay_index]++;
    end
  endtask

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
    for (int index = 0; index < DELAYS; index++) begin
      late_steps[index] = 0;
      late_acknowledges[index] = 0;
      zero_reads[index] = 0;
      late_performed[index] = 0;
      answered_twice[index] = 0;
      answers_past_release[index] = 0;
      answer_release_gap[index] = '1;
      failed_steps[index] = 0;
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

    // Core reset across an acknowledged read, with every crossing delayed.
    // The crossing monitors above sample at the RTL's first synchronizer
    // flops, so they stand down once bench flops are forced in their place.
    crossings_delayed = 1'b1;
    force u_reg_port.u_request_sync.stage1_q = request_stage_q;
    force u_reg_port.u_answer_sync.stage1_q = answer_stage_q;
    force u_shadow_port.u_request_sync.stage1_q = request_stage_q;
    force u_shadow_port.u_answer_sync.stage1_q = answer_stage_q;
    force u_reg_port.answer_data_q = answer_data_delayed;
    for (delay_index = 0; delay_index < DELAYS; delay_index++) begin
      crossing_delay = crossing_delay_ps(delay_index);
      for (int phase = 0; phase < LATE_PHASES; phase++) begin
        for (int fall = 0; fall < LATE_FALLS; fall++) begin
          for (int length = 0; length < LATE_LENGTHS; length++) begin
            run_late_answer(phase * LATE_PHASE_STEP, LATE_FALL_FIRST + fall * LATE_FALL_STEP,
                            SHORT_CORE_RESET + length * LATE_LENGTH_STEP);
          end
        end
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

    for (int index = 0; index < DELAYS; index++) begin
      $display("late answer, crossings %0d ps: %0d steps, %0d acknowledges with %0d reading 0, %0d accesses performed",
               crossing_delay_ps(index), late_steps[index], late_acknowledges[index], zero_reads[index],
               late_performed[index]);
      $display({"  answer: %0d requests answered twice, %0d answers still high when their acknowledge fell, ",
                "nearest end %s before it, %0d steps failed"},
               answered_twice[index], answers_past_release[index], picoseconds(answer_release_gap[index]),
               failed_steps[index]);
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

    // With delay, some second answers must outlast their acknowledge, or the
    // port's guard against a late answer has not been exercised.
    for (int index = 0; index < DELAYS; index++) begin
      if (answered_twice[index] == 0) begin
        fail($sformatf("late answer, crossings %0d ps: no request answered twice", crossing_delay_ps(index)));
      end
      if (crossing_delay_ps(index) > 0 && answers_past_release[index] == 0) begin
        fail($sformatf("late answer, crossings %0d ps: no answer still high when its acknowledge fell",
                       crossing_delay_ps(index)));
      end
    end

    if (failures != 0) begin
      $display("%0d failures", failures);
      $display("REG-PORT FAIL: %s", first_reason);
      $fatal(1);
    end
    $display({"REG-PORT PASS (%0d iterations, %0d answer loads with %0d across a core reset, ",
              "%0d request copies with %0d across a port reset, %0d late-answer steps with %0d answers ",
              "still high when their acknowledge fell)"},
             iterations[0] + iterations[1] + iterations[2] + iterations[3],
             loads[0] + loads[1] + loads[2] + loads[3], loads_in_reset[0] + loads_in_reset[1],
             copies[0] + copies[1] + copies[2] + copies[3], copies_in_reset[2] + copies_in_reset[3],
             late_steps[0] + late_steps[1] + late_steps[2],
             answers_past_release[0] + answers_past_release[1] + answers_past_release[2]);
    $finish;
  end

  // Watchdog
  initial begin
    #(WATCHDOG);
    $display("REG-PORT FAIL: watchdog at %t", $time);
    $fatal(1);
  end

endmodule
