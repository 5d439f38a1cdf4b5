`timescale 1ns/1ps
// Shifts a known pattern through every scan chain of a boldo_tile or boldo_sce netlist
module scan_shift_tb;

  parameter string LEVEL = "boldo_tile";
  parameter int CHAINS = 2;
  parameter int PATTERN_BITS = 256;
  parameter int MAX_LENGTH = 8192;

  localparam real PERIOD = 10.0;

  // Shift mode: both clocks at 10 ns, resets released
  logic              clk = 1'b0;
  logic              scan_en = 1'b1;
  logic              scan_mode = 1'b1;
  logic [CHAINS-1:0] scan_in = '0;
  wire  [CHAINS-1:0] scan_out;

  if (LEVEL == "boldo_sce") begin : level
    boldo_sce dut (
      .clk       (clk),
      .rst_n     (1'b1),
      .nbr_valid (1'b0),
      .nbr_ready (),
      .nbr_data  (256'd0),
      .ld_valid  (1'b0),
      .ld_ready  (),
      .ld_type   (2'd0),
      .ld_data   (256'd0),
      .res_valid (),
      .res_ready (1'b0),
      .res_data  (),
      .reg_clk   (clk),
      .reg_rst_n (1'b1),
      .reg_req   (1'b0),
      .reg_ack   (),
      .reg_write (1'b0),
      .reg_addr  (8'd0),
      .reg_wdata (32'd0),
      .reg_rdata (),
      .scan_en   (scan_en),
      .scan_mode (scan_mode),
      .scan_in   (scan_in),
      .scan_out  (scan_out)
    );
  end else begin : level
    boldo_tile dut (
      .clk        (clk),
      .rst_n      (1'b1),
      .act_valid  (1'b0),
      .act_data   (32'd0),
      .wgt_data   (128'd0),
      .wgt_param  (64'd0),
      .wgt_block  (3'd0),
      .wgt_word   (3'd0),
      .wgt_half   (1'b0),
      .wgt_first  (1'b0),
      .wgt_last   (1'b0),
      .out_select (1'b0),
      .out_word   (3'd0),
      .out_valid  (),
      .out_data   (),
      .scan_en    (scan_en),
      .scan_in    (scan_in),
      .scan_out   (scan_out)
    );
  end

`ifndef VERILATOR
  `include "scan_shift_flops.svh"
`endif

  // Traced length and inversion of each chain, a length of 0 for a chain that the trace could not follow
  int chain_length [CHAINS];
  bit chain_inverting [CHAINS];

  task automatic read_chains;
    string path;
    int file;
    int index;
    int length;
    int inverting;
    if (!$value$plusargs("chains=%s", path)) begin
      $display("SCAN-SHIFT ERROR no +chains= file");
      $finish;
    end
    file = $fopen(path, "r");
    if (file == 0) begin
      $display("SCAN-SHIFT ERROR cannot open %s", path);
      $finish;
    end
    while ($fscanf(file, "%d %d %d\n", index, length, inverting) == 3) begin
      if (index >= 0 && index < CHAINS) begin
        chain_length[index] = length;
        chain_inverting[index] = inverting[0];
      end
    end
    $fclose(file);
  endtask

  // Pattern: one xorshift stream per chain, seeded by the chain index
  bit sent [CHAINS][MAX_LENGTH + PATTERN_BITS];
  int unsigned state [CHAINS];

  function automatic bit next_bit(int chain);
    int unsigned value = state[chain];
    value ^= value << 13;
    value ^= value >> 17;
    value ^= value << 5;
    state[chain] = value;
    return value[31];
  endfunction

  // Bit k taken at clock k must be at scan_out before clock k + length, and scan_out
  // stays unknown until then because every flop starts at X
  int first_known [CHAINS];
  int checked [CHAINS];
  int mismatches [CHAINS];

  task automatic observe(int chain, int cycle, logic value, bit known);
    int length = chain_length[chain];
    string shown;
    if (known && first_known[chain] < 0) begin
      first_known[chain] = cycle;
    end
    if (length > 0 && cycle >= length) begin
      checked[chain] += 1;
      if (!known || value !== (sent[chain][cycle - length] ^ chain_inverting[chain])) begin
        mismatches[chain] += 1;
        if (mismatches[chain] <= 4) begin
          shown = "x";
          if (known) begin
            shown = value ? "1" : "0";
          end
          $display("chain %0d cycle %0d: scan_out %s, expected %b", chain, cycle, shown,
                   sent[chain][cycle - length] ^ chain_inverting[chain]);
        end
      end
    end
  endtask

  // There is no X in Verilator, so the script runs its model twice, with every flop
  // and latch starting at 0 (+record) and then at 1 (+reference). A scan_out bit
  // counts as known where the two runs agree.
  logic [CHAINS-1:0] reference [MAX_LENGTH + PATTERN_BITS];
  bit compared = 1'b0;
  int record_file = 0;

  task automatic open_runs(int cycles);
    string path;
    int file;
    if ($value$plusargs("record=%s", path)) begin
      record_file = $fopen(path, "w");
      if (record_file == 0) begin
        $display("SCAN-SHIFT ERROR cannot write %s", path);
        $finish;
      end
    end
    if ($value$plusargs("reference=%s", path)) begin
      file = $fopen(path, "r");
      if (file == 0) begin
        $display("SCAN-SHIFT ERROR cannot open %s", path);
        $finish;
      end
      for (int cycle = 0; cycle < cycles; cycle++) begin
        if ($fscanf(file, "%b\n", reference[cycle]) != 1) begin
          $display("SCAN-SHIFT ERROR %s ends before clock %0d", path, cycle);
          $finish;
        end
      end
      $fclose(file);
      compared = 1'b1;
    end
  endtask

  initial begin
    int longest;
    int cycles;
    bit known;
    for (int chain = 0; chain < CHAINS; chain++) begin
      chain_length[chain] = 0;
      chain_inverting[chain] = 1'b0;
    end
    read_chains();
    longest = 1;
    for (int chain = 0; chain < CHAINS; chain++) begin
      state[chain] = 32'h9E37_79B9 ^ (chain + 1);
      first_known[chain] = -1;
      checked[chain] = 0;
      mismatches[chain] = 0;
      if (chain_length[chain] > longest) begin
        longest = chain_length[chain];
      end
    end
    if (longest > MAX_LENGTH) begin
      $display("SCAN-SHIFT ERROR chain of %0d flops exceeds MAX_LENGTH %0d", longest, MAX_LENGTH);
      $finish;
    end
    cycles = longest + PATTERN_BITS;
    open_runs(cycles);
`ifndef VERILATOR
    annotate_flops();
`endif
    #(PERIOD / 2);

    for (int cycle = 0; cycle < cycles; cycle++) begin
      for (int chain = 0; chain < CHAINS; chain++) begin
        sent[chain][cycle] = next_bit(chain);
        scan_in[chain] = sent[chain][cycle];
      end
      #(PERIOD * 0.4);
      for (int chain = 0; chain < CHAINS; chain++) begin
        known = !$isunknown(scan_out[chain]);
        if (compared) begin
          known &= scan_out[chain] == reference[cycle][chain];
        end
        observe(chain, cycle, scan_out[chain], known);
      end
      if (record_file != 0) begin
        $fwrite(record_file, "%b\n", scan_out);
      end
      if (cycle % 512 == 511) begin
        $display("shifted %0d of %0d clocks at %0t", cycle + 1, cycles, $realtime);
        $fflush();
      end
      #(PERIOD * 0.1);
      clk = 1'b1;
      #(PERIOD / 2);
      clk = 1'b0;
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      $display("chain %0d length %0d first_known %0d checked %0d mismatches %0d", chain, chain_length[chain],
               first_known[chain], checked[chain], mismatches[chain]);
    end
    if (record_file != 0) begin
      $fclose(record_file);
    end
    $display("SCAN-SHIFT DONE %0d clocks", cycles);
    $finish;
  end

endmodule
