// Boldo-SCE top level with its memories, control, crossbar, spine and eight tiles
module boldo_sce (
  input  logic         clk,
  input  logic         rst_n,

  // North, neighbor maps
  input  logic         nbr_valid,
  output logic         nbr_ready,
  input  logic [255:0] nbr_data,

  // South, loads and results
  input  logic         ld_valid,
  output logic         ld_ready,
  input  logic [1:0]   ld_type,
  input  logic [255:0] ld_data,
  output logic         res_valid,
  input  logic         res_ready,
  output logic [255:0] res_data,

  // West, register port
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         reg_req,
  output logic         reg_ack,
  input  logic         reg_write,
  input  logic [7:0]   reg_addr,
  input  logic [31:0]  reg_wdata,
  output logic [31:0]  reg_rdata,

  // Scan
  input  logic         scan_en,
  input  logic         scan_mode,
  // Chain 16 holds the reg_clk registers and starts in the layout
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [16:0]  scan_in,
  /* verilator lint_on UNUSEDSIGNAL */
  output logic [16:0]  scan_out
);

  // Resets
  logic core_port_rst_n;
  logic core_rst_n;
  logic reg_port_rst_n;
  logic reg_domain_rst_n;

  boldo_reset_sync u_core_reset (
    .clk        (clk),
    .reset_n_in (rst_n),
    .test_mode  (scan_mode),
    .port_rst_n (core_port_rst_n),
    .rst_n      (core_rst_n)
  );

  boldo_reset_sync u_reg_reset (
    .clk        (reg_clk),
    .reset_n_in (reg_rst_n),
    .test_mode  (scan_mode),
    .port_rst_n (reg_port_rst_n),
    .rst_n      (reg_domain_rst_n)
  );

  // Register port and register block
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

  logic                  issue_enable;
  logic                  issuing;
  logic                  draining;
  logic [1:0][1:0]       map_state;
  logic [1:0][7:0]       map_number;
  logic [4:0]            index_errors;
  logic                  beat_error;
  logic                  pass_done;
  logic                  pass_buffer;
  logic [31:0]           pass_cycles;
  logic [1:0]            map_valid;
  logic [1:0][63:0][5:0] map_order;
  logic [1:0][7:0][26:0] map_keep;
  logic [1:0][7:0]       map_offsets;

  boldo_regs u_regs (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .access_valid (access_valid),
    .access_write (access_write),
    .access_addr  (access_addr),
    .access_wdata (access_wdata),
    .access_rdata (access_rdata),
    .issue_enable (issue_enable),
    .issuing      (issuing),
    .draining     (draining),
    .map_state    (map_state),
    .index_errors (index_errors),
    .beat_error   (beat_error),
    .pass_done    (pass_done),
    .pass_cycles  (pass_cycles),
    .map_valid    (map_valid),
    .map_number   (map_number),
    .map_keep     (map_keep)
  );

  // Neighbor intake and sorter
  logic         intake_write;
  logic         intake_buffer;
  logic [5:0]   intake_row;
  logic [255:0] intake_data;
  logic         mask_valid;
  logic [26:0]  mask;
  logic         map_done;
  logic         sorter_busy;
  logic [1:0]   map_sorted;
  logic [1:0]   map_issued;
  logic [1:0]   map_drained;
  logic         pass_start;

  assign map_issued = {pass_start & pass_buffer, pass_start & !pass_buffer};

  boldo_nbr_in u_nbr_in (
    .clk          (clk),
    .rst_n        (core_rst_n),
    .port_rst_n   (core_port_rst_n),
    .nbr_valid    (nbr_valid),
    .nbr_data     (nbr_data),
    .nbr_ready    (nbr_ready),
    .sorter_busy  (sorter_busy),
    .map_sorted   (map_sorted),
    .map_issued   (map_issued),
    .map_drained  (map_drained),
    .map_state    (map_state),
    .map_number   (map_number),
    .map_write    (intake_write),
    .map_buffer   (intake_buffer),
    .map_row      (intake_row),
    .map_data     (intake_data),
    .mask_valid   (mask_valid),
    .mask         (mask),
    .map_done     (map_done),
    .index_errors (index_errors)
  );

  boldo_sorter u_sorter (
    .clk         (clk),
    .rst_n       (core_rst_n),
    .scan_en     (scan_en),
    .mask_valid  (mask_valid),
    .mask        (mask),
    .map_done    (map_done),
    .map_buffer  (intake_buffer),
    .pass_done   (pass_done),
    .pass_buffer (pass_buffer),
    .busy        (sorter_busy),
    .map_sorted  (map_sorted),
    .map_valid   (map_valid),
    .map_order   (map_order),
    .map_keep    (map_keep),
    .map_offsets (map_offsets)
  );

  // Loader
  logic [1:0]        chunk_freed;
  logic [1:0]        chunk_loaded;
  logic              issue_busy;
  logic              pass_loaded;
  logic [31:0][53:0] parameters;
  logic              load_weight_write;
  logic              load_weight_buffer;
  logic [7:0]        load_weight_address;
  logic [127:0]      load_weight_data;
  logic              feature_write;
  logic [7:0]        feature_address;
  logic [255:0]      feature_data;

  boldo_load u_load (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .port_rst_n      (core_port_rst_n),
    .scan_en         (scan_en),
    .ld_valid        (ld_valid),
    .ld_type         (ld_type),
    .ld_data         (ld_data),
    .ld_ready        (ld_ready),
    .map_valid       (map_valid),
    .map_offsets     (map_offsets),
    .chunk_freed     (chunk_freed),
    .issue_busy      (issue_busy),
    .pass_start      (pass_start),
    .chunk_loaded    (chunk_loaded),
    .pass_loaded     (pass_loaded),
    .parameters      (parameters),
    .weight_write    (load_weight_write),
    .weight_buffer   (load_weight_buffer),
    .weight_address  (load_weight_address),
    .weight_data     (load_weight_data),
    .feature_write   (feature_write),
    .feature_address (feature_address),
    .feature_data    (feature_data),
    .beat_error      (beat_error)
  );

  // Issue
  logic                  fetch_read;
  logic                  fetch_buffer;
  logic [5:0]            fetch_row;
  logic                  collect_write;
  logic                  collect_buffer;
  logic [5:0]            collect_row;
  logic [255:0]          collect_data;
  logic [1:0][255:0]     map_read_data;
  logic [7:0]            bank_enable;
  logic [7:0][7:0]       bank_address;
  logic [7:0][31:0]      bank_data;
  logic [7:0]            read_valid;
  logic [7:0]            read_zero;
  logic [7:0][2:0]       read_bank;
  logic                  weight_read;
  logic                  weight_buffer;
  logic [7:0]            weight_address;
  logic [1:0][127:0]     weight_read_data;
  logic                  wgt_load;
  logic [127:0]          wgt_data;
  logic [53:0]           wgt_param;
  logic [2:0]            wgt_block;
  logic [2:0]            wgt_word;
  logic                  wgt_half;
  logic                  wgt_first;
  logic                  wgt_last;

  boldo_issue u_issue (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .issue_enable   (issue_enable),
    .map_valid      (map_valid),
    .map_order      (map_order),
    .map_keep       (map_keep),
    .fetch_read     (fetch_read),
    .fetch_buffer   (fetch_buffer),
    .fetch_row      (fetch_row),
    .collect_write  (collect_write),
    .collect_buffer (collect_buffer),
    .map_data       (map_read_data),
    .pass_loaded    (pass_loaded),
    .chunk_loaded   (chunk_loaded),
    .parameters     (parameters),
    .chunk_freed    (chunk_freed),
    .busy           (issue_busy),
    .pass_start     (pass_start),
    .pass_done      (pass_done),
    .pass_buffer    (pass_buffer),
    .pass_cycles    (pass_cycles),
    .issuing        (issuing),
    .bank_enable    (bank_enable),
    .bank_address   (bank_address),
    .read_valid     (read_valid),
    .read_zero      (read_zero),
    .read_bank      (read_bank),
    .weight_read    (weight_read),
    .weight_buffer  (weight_buffer),
    .weight_address (weight_address),
    .weight_data    (weight_read_data),
    .wgt_load       (wgt_load),
    .wgt_data       (wgt_data),
    .wgt_param      (wgt_param),
    .wgt_block      (wgt_block),
    .wgt_word       (wgt_word),
    .wgt_half       (wgt_half),
    .wgt_first      (wgt_first),
    .wgt_last       (wgt_last)
  );

  // Feature banks, written by the loader only while no pass is issuing
  for (genvar k = 0; k < 8; k++) begin : feature
    boldo_feature_bank u_bank (
      .clk        (clk),
      .enable     (bank_enable[k] | feature_write),
      .write      (feature_write),
      .address    (feature_write ? feature_address : bank_address[k]),
      .write_data (feature_data[32*k +: 32]),
      .read_data  (bank_data[k])
    );
  end

  // Weight buffers, written by the loader only after the last read of their chunk
  logic [1:0] weight_load_write;
  logic [1:0] weight_issue_read;

  for (genvar m = 0; m < 2; m++) begin : weight
    assign weight_load_write[m] = load_weight_write & (load_weight_buffer == 1'(m));
    assign weight_issue_read[m] = weight_read & (weight_buffer == 1'(m));

    boldo_weight_buffer u_buffer (
      .clk        (clk),
      .enable     (weight_load_write[m] | weight_issue_read[m]),
      .write      (weight_load_write[m]),
      .address    (weight_load_write[m] ? load_weight_address : weight_address),
      .write_data (load_weight_data),
      .read_data  (weight_read_data[m])
    );
  end

  // Map buffers, shared by the intake, the neighbor fetches, the result writes and the drain
  logic         drain_read;
  logic         drain_buffer;
  logic [5:0]   drain_row;
  logic [1:0]   map_intake_write;
  logic [1:0]   map_collect_write;
  logic [1:0]   map_fetch_read;
  logic [1:0]   map_drain_read;

  for (genvar m = 0; m < 2; m++) begin : neighbor
    logic [5:0] address;

    assign map_intake_write[m] = intake_write & (intake_buffer == 1'(m));
    assign map_collect_write[m] = collect_write & (collect_buffer == 1'(m));
    assign map_fetch_read[m] = fetch_read & (fetch_buffer == 1'(m));
    assign map_drain_read[m] = drain_read & (drain_buffer == 1'(m));

    always_comb begin
      if (map_collect_write[m]) begin
        address = collect_row;
      end else if (map_intake_write[m]) begin
        address = intake_row;
      end else if (map_fetch_read[m]) begin
        address = fetch_row;
      end else begin
        address = drain_row;
      end
    end

    boldo_neighbor_map u_buffer (
      .clk        (clk),
      .enable     (map_intake_write[m] | map_collect_write[m] | map_fetch_read[m] | map_drain_read[m]),
      .write      (map_intake_write[m] | map_collect_write[m]),
      .address    (address),
      .write_data (map_collect_write[m] ? collect_data : intake_data),
      .read_data  (map_read_data[m])
    );
  end

  // Crossbar
  logic [7:0]       word_valid;
  logic [7:0][31:0] word_data;

  boldo_crossbar u_crossbar (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .bank_data  (bank_data),
    .read_valid (read_valid),
    .read_zero  (read_zero),
    .read_bank  (read_bank),
    .word_valid (word_valid),
    .word_data  (word_data)
  );

  // Spine
  logic [7:0]        collect_select;
  logic [1:0][2:0]   collect_word;
  logic [7:0]        tile_act_valid;
  logic [7:0][31:0]  tile_act_data;
  logic [7:0][127:0] tile_wgt_data;
  logic [7:0][63:0]  tile_wgt_param;
  logic [7:0][2:0]   tile_wgt_block;
  logic [7:0][2:0]   tile_wgt_word;
  logic [7:0]        tile_wgt_half;
  logic [7:0]        tile_wgt_first;
  logic [7:0]        tile_wgt_last;
  logic [7:0]        tile_out_select;
  logic [7:0][2:0]   tile_out_word;
  logic [7:0]        tile_out_valid;
  logic [7:0][31:0]  tile_out_data;
  /* verilator lint_off UNUSEDSIGNAL */
  logic [7:0][1:0]   tile_scan_out;
  /* verilator lint_on UNUSEDSIGNAL */
  logic [7:0]        out_valid;
  logic [1:0][31:0]  wing_data;

  boldo_spine u_spine (
    .clk             (clk),
    .rst_n           (core_rst_n),
    .scan_en         (scan_en),
    .word_valid      (word_valid),
    .word_data       (word_data),
    .wgt_load        (wgt_load),
    .wgt_data        (wgt_data),
    .wgt_param       (wgt_param),
    .wgt_block       (wgt_block),
    .wgt_word        (wgt_word),
    .wgt_half        (wgt_half),
    .wgt_first       (wgt_first),
    .wgt_last        (wgt_last),
    .select          (collect_select),
    .select_word     (collect_word),
    .tile_act_valid  (tile_act_valid),
    .tile_act_data   (tile_act_data),
    .tile_wgt_data   (tile_wgt_data),
    .tile_wgt_param  (tile_wgt_param),
    .tile_wgt_block  (tile_wgt_block),
    .tile_wgt_word   (tile_wgt_word),
    .tile_wgt_half   (tile_wgt_half),
    .tile_wgt_first  (tile_wgt_first),
    .tile_wgt_last   (tile_wgt_last),
    .tile_out_select (tile_out_select),
    .tile_out_word   (tile_out_word),
    .tile_out_valid  (tile_out_valid),
    .tile_out_data   (tile_out_data),
    .out_valid       (out_valid),
    .wing_data       (wing_data)
  );

  // Scan chain heads
  // Each tile chain is entered through one top flop, which leads the top's
  // chain in the layout. The scan_in pins are on the east edge, over 600 um
  // from a west tile, and from a register that wire gets a whole cycle.
  logic [15:0] scan_head_q;

  always_ff @(posedge clk) begin
    scan_head_q <= scan_in[15:0];
  end

  // Tiles, west wing 0 to 3 and east wing 4 to 7
  boldo_tile u_tile_0 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .act_valid  (tile_act_valid[0]),
    .act_data   (tile_act_data[0]),
    .wgt_data   (tile_wgt_data[0]),
    .wgt_param  (tile_wgt_param[0]),
    .wgt_block  (tile_wgt_block[0]),
    .wgt_word   (tile_wgt_word[0]),
    .wgt_half   (tile_wgt_half[0]),
    .wgt_first  (tile_wgt_first[0]),
    .wgt_last   (tile_wgt_last[0]),
    .out_select (tile_out_select[0]),
    .out_word   (tile_out_word[0]),
    .out_valid  (tile_out_valid[0]),
    .out_data   (tile_out_data[0]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[1:0]),
    .scan_out   (tile_scan_out[0])
  );

  boldo_tile u_tile_1 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .act_valid  (tile_act_valid[1]),
    .act_data   (tile_act_data[1]),
    .wgt_data   (tile_wgt_data[1]),
    .wgt_param  (tile_wgt_param[1]),
    .wgt_block  (tile_wgt_block[1]),
    .wgt_word   (tile_wgt_word[1]),
    .wgt_half   (tile_wgt_half[1]),
    .wgt_first  (tile_wgt_first[1]),
    .wgt_last   (tile_wgt_last[1]),
    .out_select (tile_out_select[1]),
    .out_word   (tile_out_word[1]),
    .out_valid  (tile_out_valid[1]),
    .out_data   (tile_out_data[1]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[3:2]),
    .scan_out   (tile_scan_out[1])
  );

  boldo_tile u_tile_2 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .act_valid  (tile_act_valid[2]),
    .act_data   (tile_act_data[2]),
    .wgt_data   (tile_wgt_data[2]),
    .wgt_param  (tile_wgt_param[2]),
    .wgt_block  (tile_wgt_block[2]),
    .wgt_word   (tile_wgt_word[2]),
    .wgt_half   (tile_wgt_half[2]),
    .wgt_first  (tile_wgt_first[2]),
    .wgt_last   (tile_wgt_last[2]),
    .out_select (tile_out_select[2]),
    .out_word   (tile_out_word[2]),
    .out_valid  (tile_out_valid[2]),
    .out_data   (tile_out_data[2]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[5:4]),
    .scan_out   (tile_scan_out[2])
  );

  boldo_tile u_tile_3 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .act_valid  (tile_act_valid[3]),
    .act_data   (tile_act_data[3]),
    .wgt_data   (tile_wgt_data[3]),
    .wgt_param  (tile_wgt_param[3]),
    .wgt_block  (tile_wgt_block[3]),
    .wgt_word   (tile_wgt_word[3]),
    .wgt_half   (tile_wgt_half[3]),
    .wgt_first  (tile_wgt_first[3]),
    .wgt_last   (tile_wgt_last[3]),
    .out_select (tile_out_select[3]),
    .out_word   (tile_out_word[3]),
    .out_valid  (tile_out_valid[3]),
    .out_data   (tile_out_data[3]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[7:6]),
    .scan_out   (tile_scan_out[3])
  );

  boldo_tile u_tile_4 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .act_valid  (tile_act_valid[4]),
    .act_data   (tile_act_data[4]),
    .wgt_data   (tile_wgt_data[4]),
    .wgt_param  (tile_wgt_param[4]),
    .wgt_block  (tile_wgt_block[4]),
    .wgt_word   (tile_wgt_word[4]),
    .wgt_half   (tile_wgt_half[4]),
    .wgt_first  (tile_wgt_first[4]),
    .wgt_last   (tile_wgt_last[4]),
    .out_select (tile_out_select[4]),
    .out_word   (tile_out_word[4]),
    .out_valid  (tile_out_valid[4]),
    .out_data   (tile_out_data[4]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[9:8]),
    .scan_out   (tile_scan_out[4])
  );

  boldo_tile u_tile_5 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .act_valid  (tile_act_valid[5]),
    .act_data   (tile_act_data[5]),
    .wgt_data   (tile_wgt_data[5]),
    .wgt_param  (tile_wgt_param[5]),
    .wgt_block  (tile_wgt_block[5]),
    .wgt_word   (tile_wgt_word[5]),
    .wgt_half   (tile_wgt_half[5]),
    .wgt_first  (tile_wgt_first[5]),
    .wgt_last   (tile_wgt_last[5]),
    .out_select (tile_out_select[5]),
    .out_word   (tile_out_word[5]),
    .out_valid  (tile_out_valid[5]),
    .out_data   (tile_out_data[5]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[11:10]),
    .scan_out   (tile_scan_out[5])
  );

  boldo_tile u_tile_6 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .act_valid  (tile_act_valid[6]),
    .act_data   (tile_act_data[6]),
    .wgt_data   (tile_wgt_data[6]),
    .wgt_param  (tile_wgt_param[6]),
    .wgt_block  (tile_wgt_block[6]),
    .wgt_word   (tile_wgt_word[6]),
    .wgt_half   (tile_wgt_half[6]),
    .wgt_first  (tile_wgt_first[6]),
    .wgt_last   (tile_wgt_last[6]),
    .out_select (tile_out_select[6]),
    .out_word   (tile_out_word[6]),
    .out_valid  (tile_out_valid[6]),
    .out_data   (tile_out_data[6]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[13:12]),
    .scan_out   (tile_scan_out[6])
  );

  boldo_tile u_tile_7 (
    .clk        (clk),
    .rst_n      (core_rst_n),
    .act_valid  (tile_act_valid[7]),
    .act_data   (tile_act_data[7]),
    .wgt_data   (tile_wgt_data[7]),
    .wgt_param  (tile_wgt_param[7]),
    .wgt_block  (tile_wgt_block[7]),
    .wgt_word   (tile_wgt_word[7]),
    .wgt_half   (tile_wgt_half[7]),
    .wgt_first  (tile_wgt_first[7]),
    .wgt_last   (tile_wgt_last[7]),
    .out_select (tile_out_select[7]),
    .out_word   (tile_out_word[7]),
    .out_valid  (tile_out_valid[7]),
    .out_data   (tile_out_data[7]),
    .scan_en    (scan_en),
    .scan_in    (scan_head_q[15:14]),
    .scan_out   (tile_scan_out[7])
  );

  // Collector
  boldo_collect u_collect (
    .clk            (clk),
    .rst_n          (core_rst_n),
    .port_rst_n     (core_port_rst_n),
    .tile_valid     (out_valid),
    .wing_data      (wing_data),
    .out_select     (collect_select),
    .out_word       (collect_word),
    .map_order      (map_order),
    .collect_write  (collect_write),
    .collect_buffer (collect_buffer),
    .collect_row    (collect_row),
    .collect_data   (collect_data),
    .drain_read     (drain_read),
    .drain_buffer   (drain_buffer),
    .drain_row      (drain_row),
    .map_data       (map_read_data),
    .map_drained    (map_drained),
    .draining       (draining),
    .res_valid      (res_valid),
    .res_ready      (res_ready),
    .res_data       (res_data)
  );

  // Chains are stitched in the layout
  assign scan_out = '0;

endmodule
