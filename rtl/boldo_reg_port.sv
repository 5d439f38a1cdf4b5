// Register port: reg_clk request/acknowledge handshake carried into the core.
// The reg_clk side takes one four-phase request at a time, holds its address
// and data, and raises a level that crosses into clk through a synchronizer.
// The core side performs the access once, answers with its own level, and
// holds the read data until the next access, so both crossings are qualified.
// The held request and the answer data have no reset. A reset drops a level
// that the other side may already have sampled, and that side still takes the
// data up to two of its own edges later, so the data must not change then.
// A core reset can end the answer early: the reg_clk side then leaves
// PORT_RELEASE on the low level that the reset made, while the core, out of
// reset, may still answer the request level it saw high. So PORT_WAIT takes
// an answer only once it has seen the answer level low since the request rose;
// a late answer to the earlier request is seen high first and passed over.
module boldo_reg_port (
  // reg_clk side
  input  logic        reg_clk,
  input  logic        reg_port_rst_n,
  input  logic        reg_domain_rst_n,
  input  logic        reg_req,
  input  logic        reg_write,
  input  logic [7:0]  reg_addr,
  input  logic [31:0] reg_wdata,
  output logic        reg_ack,
  output logic [31:0] reg_rdata,

  // clk side
  input  logic        clk,
  input  logic        rst_n,
  output logic        access_valid,
  output logic        access_write,
  output logic [7:0]  access_addr,
  output logic [31:0] access_wdata,
  input  logic [31:0] access_rdata
);

  typedef enum logic [1:0] {
    PORT_IDLE,
    PORT_WAIT,
    PORT_DONE,
    PORT_RELEASE
  } port_state_t;

  port_state_t port_state_q;
  logic        request_level_q;
  logic        hold_write_q;
  logic [7:0]  hold_addr_q;
  logic [31:0] hold_wdata_q;
  logic        answer_sync;
  logic        answer_low_seen_q;

  logic        answer_level_q;
  logic        armed_q;
  logic        captured_q;
  logic        access_write_q;
  logic [7:0]  access_addr_q;
  logic [31:0] access_wdata_q;
  logic [31:0] answer_data_q;
  logic        request_sync;

  // reg_clk side state
  always_ff @(posedge reg_clk) begin
    if (!reg_domain_rst_n) begin
      port_state_q <= PORT_IDLE;
      request_level_q <= 1'b0;
      answer_low_seen_q <= 1'b0;
      reg_rdata <= '0;
    end else begin
      case (port_state_q)
        PORT_IDLE: begin
          if (reg_req) begin
            hold_write_q <= reg_write;
            hold_addr_q <= reg_addr;
            hold_wdata_q <= reg_wdata;
            request_level_q <= 1'b1;
            answer_low_seen_q <= 1'b0;
            port_state_q <= PORT_WAIT;
          end
        end
        PORT_WAIT: begin
          if (!answer_sync) begin
            answer_low_seen_q <= 1'b1;
          end else if (answer_low_seen_q) begin
            reg_rdata <= answer_data_q;
            port_state_q <= PORT_DONE;
          end
        end
        PORT_DONE: begin
          if (!reg_req) begin
            request_level_q <= 1'b0;
            port_state_q <= PORT_RELEASE;
          end
        end
        default: begin
          if (!answer_sync) begin
            port_state_q <= PORT_IDLE;
          end
        end
      endcase
    end
  end

  // Acknowledge flag, reset one stage ahead of the domain
  always_ff @(posedge reg_clk) begin
    if (!reg_port_rst_n) begin
      reg_ack <= 1'b0;
    end else if (port_state_q == PORT_WAIT && answer_sync && answer_low_seen_q) begin
      reg_ack <= 1'b1;
    end else if (port_state_q == PORT_RELEASE && !answer_sync) begin
      reg_ack <= 1'b0;
    end
  end

  boldo_sync u_answer_sync (
    .clk (reg_clk),
    .d   (answer_level_q),
    .q   (answer_sync)
  );

  // clk side
  boldo_sync u_request_sync (
    .clk (clk),
    .d   (request_level_q),
    .q   (request_sync)
  );

  // The held request is first copied into core registers, so the crossing
  // ends at a flop and the register read runs a whole core cycle. After a
  // core reset a request is performed only once its level has been seen low,
  // so a request that straddles the reset is answered but not repeated. A
  // low level clears the copy too: the synchronizer may show a stale high for
  // a cycle after the core reset, and its copy must not serve the next request.
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      answer_level_q <= 1'b0;
      armed_q <= 1'b0;
      captured_q <= 1'b0;
      access_write_q <= 1'b0;
      access_addr_q <= '0;
      access_wdata_q <= '0;
    end else if (!request_sync) begin
      armed_q <= 1'b1;
      captured_q <= 1'b0;
      answer_level_q <= 1'b0;
    end else if (!answer_level_q) begin
      if (!captured_q) begin
        access_write_q <= hold_write_q;
        access_addr_q <= hold_addr_q;
        access_wdata_q <= hold_wdata_q;
        captured_q <= 1'b1;
      end else begin
        answer_level_q <= 1'b1;
        answer_data_q <= armed_q ? access_rdata : '0;
        captured_q <= 1'b0;
      end
    end
  end

  assign access_valid = request_sync && !answer_level_q && captured_q && armed_q;
  assign access_write = access_write_q;
  assign access_addr = access_addr_q;
  assign access_wdata = access_wdata_q;

endmodule
