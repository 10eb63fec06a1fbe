module fd_top
  import fd_pkg::*;
(
  input  logic          core_clk,
  input  logic          core_rst_n,

  input  logic [7:0]    upd_valid,
  input  logic [511:0]  upd_data,
  output logic [7:0]    upd_ready,

  output logic [15:0]   eng_valid,
  output logic [1023:0] eng_data,
  input  logic [15:0]   eng_credit,

  input  logic          apb_pclk,
  input  logic          apb_presetn,
  input  logic          apb_psel,
  input  logic          apb_penable,
  input  logic          apb_pwrite,
  input  logic [11:0]   apb_paddr,
  input  logic [31:0]   apb_pwdata,
  output logic [31:0]   apb_prdata,
  output logic          apb_pready,
  output logic          apb_pslverr,

  input  logic          scan_mode,
  input  logic          scan_en,
  input  logic [7:0]    scan_in,
  output logic [7:0]    scan_out
);

  // clocks and resets
  logic                       core_reset_n;
  logic [NUM_SLICES-1:0]      slice_reset_n;
  logic                       apb_clk;
  logic                       apb_reset_n;
  logic                       spine_clk;
  logic                       spine_enable_next;

  // ingress and crossbar
  logic                       open_next;
  logic [NUM_PORTS-1:0]       head_valid;
  logic [4*NUM_PORTS-1:0]     head_target;
  logic [NUM_PORTS-1:0]       second_valid;
  logic [4*NUM_PORTS-1:0]     second_target;
  logic [64*NUM_PORTS-1:0]    head_word;
  logic [64*NUM_PORTS-1:0]    second_word;
  logic [NUM_PORTS-1:0]       pop_head;
  logic [NUM_PORTS-1:0]       take_second;
  logic                       ingress_not_empty;
  logic [3:0]                 accepted_step;
  logic [3:0]                 range_error_step;
  logic                       xbar_active;
  logic                       xbar_idle;

  logic [NUM_SLICES-1:0]      xbar_wake;
  logic [2*NUM_SLICES-1:0]    xbar_valid;
  logic [128*NUM_SLICES-1:0]  xbar_data;
  logic [2*NUM_SLICES-1:0]    xbar_credit;

  // splitter and chunk queues
  logic [NUM_SLICES-1:0]      split_valid;
  logic [64*NUM_SLICES-1:0]   split_data;
  logic [NUM_SLICES-1:0]      split_credit;
  logic [3:0]                 queue_full;
  logic [3:0]                 cut_valid;
  logic [255:0]               cut_word;
  logic [2:0]                 chunk_step;
  logic                       split_active;
  logic                       split_idle;
  logic [NUM_SLICES-1:0]      chunk_valid;
  logic [64*NUM_SLICES-1:0]   chunk_data;
  logic [NUM_SLICES-1:0]      chunk_credit;
  logic [NUM_SLICES-1:0]      chunk_read;
  logic [NUM_SLICES-1:0]      chunk_idle;

  // memory test
  logic                       bist_start;
  logic                       bist_active;
  logic                       bist_done;
  logic [4:0]                 bist_fail;
  logic [3:0]                 bist_chunk_read;
  logic [3:0]                 bist_chunk_write;
  logic [23:0]                bist_chunk_addr;
  logic [255:0]               bist_chunk_wdata;
  logic [255:0]               chunk_rdata;
  logic                       bist_split_read;
  logic                       bist_split_write;
  logic [6:0]                 bist_split_addr;
  logic [63:0]                bist_split_wdata;
  logic [63:0]                split_rdata;

  // control and configuration
  logic                       config_req;
  logic [41:0]                config_data;
  logic                       config_ack;
  logic                       command_req;
  logic                       command_bist;
  logic                       command_ack;
  logic                       snapshot_req;
  logic [2:0]                 snapshot_select;
  logic                       snapshot_ack;
  logic [31:0]                snapshot_data;
  logic [5:0]                 core_status;
  logic [CHUNK_LEN_BITS-1:0]  chunk_length;
  logic                       root_gate_enable;
  logic                       clock_on;
  logic                       control_busy;
  logic                       slice_notice;
  logic                       cfg_valid;
  logic [DEGREE_BITS-1:0]     cfg_threshold;
  logic [CREDIT_BITS-1:0]     cfg_credit_init;
  logic                       cfg_clear;
  logic                       cfg_bist;

  logic [NUM_SLICES-1:0]      stat_busy;
  logic [NUM_SLICES-1:0]      stat_sweep;
  logic [NUM_SLICES-1:0]      stat_bist_done;
  logic [12*NUM_SLICES-1:0]   stat_bist_fail;
  logic [4*NUM_SLICES-1:0]    stat_survivors;
  logic [4*NUM_SLICES-1:0]    stat_repeats;

  logic [31:0]                accepted;
  logic [31:0]                survivors;
  logic [31:0]                repeats;
  logic [31:0]                chunks;
  logic [31:0]                range_errors;

  logic [8*NUM_SLICES-1:0]    scan_chain;

  fd_clock_reset u_clock_reset (
    .core_clk          (core_clk),
    .core_rst_n        (core_rst_n),
    .apb_pclk          (apb_pclk),
    .apb_presetn       (apb_presetn),
    .scan_mode         (scan_mode),
    .spine_enable_next (spine_enable_next),
    .core_reset_n      (core_reset_n),
    .slice_reset_n     (slice_reset_n),
    .apb_clk           (apb_clk),
    .apb_reset_n       (apb_reset_n),
    .spine_clk         (spine_clk)
  );

  // spine gate, opened one cycle ahead of every event that reaches the spine
  assign spine_enable_next = clock_on || !root_gate_enable || control_busy || (upd_valid != '0) ||
                             ingress_not_empty || xbar_active || split_active ||
                             (chunk_idle != '1) || bist_active || bist_start;

  fd_ingress u_ingress (
    .clk                (core_clk),
    .rst_n              (core_reset_n),
    .open_next          (open_next),
    .upd_valid          (upd_valid),
    .upd_data           (upd_data),
    .upd_ready          (upd_ready),
    .head_valid         (head_valid),
    .head_target        (head_target),
    .second_valid       (second_valid),
    .second_target      (second_target),
    .pop_head           (pop_head),
    .take_second        (take_second),
    .head_word          (head_word),
    .second_word        (second_word),
    .not_empty          (ingress_not_empty),
    .accepted           (accepted_step),
    .range_errors       (range_error_step)
  );

  fd_xbar u_xbar (
    .trunk_clk          (core_clk),
    .clk                (spine_clk),
    .rst_n              (core_reset_n),
    .head_valid         (head_valid),
    .head_target        (head_target),
    .second_valid       (second_valid),
    .second_target      (second_target),
    .pop_head           (pop_head),
    .take_second        (take_second),
    .head_word          (head_word),
    .second_word        (second_word),
    .chunk_read         (chunk_read),
    .slice_notice       (slice_notice),
    .xbar_wake          (xbar_wake),
    .xbar_valid         (xbar_valid),
    .xbar_data          (xbar_data),
    .xbar_credit        (xbar_credit),
    .active             (xbar_active),
    .idle               (xbar_idle)
  );

  fd_split u_split (
    .trunk_clk    (core_clk),
    .clk          (spine_clk),
    .rst_n        (core_reset_n),
    .scan_mode    (scan_mode),
    .clock_on     (clock_on),
    .chunk_length (chunk_length),
    .split_valid  (split_valid),
    .split_data   (split_data),
    .split_credit (split_credit),
    .queue_full   (queue_full),
    .chunk_valid  (cut_valid),
    .chunk_word   (cut_word),
    .chunks_cut   (chunk_step),
    .bist_active  (bist_active),
    .bist_read    (bist_split_read),
    .bist_write   (bist_split_write),
    .bist_addr    (bist_split_addr),
    .bist_wdata   (bist_split_wdata),
    .queue_rdata  (split_rdata),
    .active       (split_active),
    .idle         (split_idle)
  );

  for (genvar k = 0; k < NUM_SLICES; k++) begin : g_chunk
    fd_chunk_queue u_chunk_queue (
      .clk          (spine_clk),
      .rst_n        (core_reset_n),
      .scan_mode    (scan_mode),
      .clock_on     (clock_on),
      .write        (cut_valid[k]),
      .write_data   (cut_word[64*k +: 64]),
      .full         (queue_full[k]),
      .chunk_valid  (chunk_valid[k]),
      .chunk_data   (chunk_data[64*k +: 64]),
      .chunk_credit (chunk_credit[k]),
      .read_issue   (chunk_read[k]),
      .bist_active  (bist_active),
      .bist_read    (bist_chunk_read[k]),
      .bist_write   (bist_chunk_write[k]),
      .bist_addr    (bist_chunk_addr[6*k +: 6]),
      .bist_wdata   (bist_chunk_wdata[64*k +: 64]),
      .queue_rdata  (chunk_rdata[64*k +: 64]),
      .idle         (chunk_idle[k])
    );
  end

  fd_top_bist u_bist (
    .clk         (spine_clk),
    .rst_n       (core_reset_n),
    .scan_mode   (scan_mode),
    .clock_on    (clock_on),
    .start       (bist_start),
    .active      (bist_active),
    .done        (bist_done),
    .fail        (bist_fail),
    .chunk_read  (bist_chunk_read),
    .chunk_write (bist_chunk_write),
    .chunk_addr  (bist_chunk_addr),
    .chunk_wdata (bist_chunk_wdata),
    .chunk_rdata (chunk_rdata),
    .split_read  (bist_split_read),
    .split_write (bist_split_write),
    .split_addr  (bist_split_addr),
    .split_wdata (bist_split_wdata),
    .split_rdata (split_rdata)
  );

  fd_top_control u_control (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .config_req       (config_req),
    .config_data      (config_data),
    .config_ack       (config_ack),
    .command_req      (command_req),
    .command_bist     (command_bist),
    .command_ack      (command_ack),
    .snapshot_req     (snapshot_req),
    .snapshot_select  (snapshot_select),
    .snapshot_ack     (snapshot_ack),
    .snapshot_data    (snapshot_data),
    .core_status      (core_status),
    .chunk_length     (chunk_length),
    .root_gate_enable (root_gate_enable),
    .clock_on         (clock_on),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .cfg_credit_init  (cfg_credit_init),
    .cfg_clear        (cfg_clear),
    .cfg_bist         (cfg_bist),
    .slice_notice     (slice_notice),
    .stat_busy        (stat_busy),
    .stat_sweep       (stat_sweep),
    .stat_bist_done   (stat_bist_done),
    .stat_bist_fail   (stat_bist_fail),
    .clear_drained    (!ingress_not_empty && xbar_idle),
    .bist_drained     (!ingress_not_empty && xbar_idle && split_idle && (chunk_idle == '1) && !bist_active),
    .bist_start       (bist_start),
    .bist_done        (bist_done),
    .bist_fail        (bist_fail),
    .accepted         (accepted),
    .survivors        (survivors),
    .repeats          (repeats),
    .chunks           (chunks),
    .range_errors     (range_errors),
    .open_next        (open_next),
    .busy             (control_busy)
  );

  fd_top_counters u_counters (
    .clk              (core_clk),
    .rst_n            (core_reset_n),
    .accepted_step    (accepted_step),
    .range_error_step (range_error_step),
    .chunk_step       (chunk_step),
    .stat_survivors   (stat_survivors),
    .stat_repeats     (stat_repeats),
    .accepted         (accepted),
    .survivors        (survivors),
    .repeats          (repeats),
    .chunks           (chunks),
    .range_errors     (range_errors)
  );

  fd_apb u_apb (
    .clk             (apb_clk),
    .rst_n           (apb_reset_n),
    .psel            (apb_psel),
    .penable         (apb_penable),
    .pwrite          (apb_pwrite),
    .paddr           (apb_paddr),
    .pwdata          (apb_pwdata),
    .prdata          (apb_prdata),
    .pready          (apb_pready),
    .pslverr         (apb_pslverr),
    .config_req      (config_req),
    .config_data     (config_data),
    .config_ack      (config_ack),
    .command_req     (command_req),
    .command_bist    (command_bist),
    .command_ack     (command_ack),
    .snapshot_req    (snapshot_req),
    .snapshot_select (snapshot_select),
    .snapshot_ack    (snapshot_ack),
    .snapshot_data   (snapshot_data),
    .core_status     (core_status)
  );

  // slices, with scan chains running from slice 0 to slice 3
  fd_slice u_slice0 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[0]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_in),
    .scan_out         (scan_chain[0 +: 8]),
    .xbar_wake        (xbar_wake[0]),
    .xbar_valid       (xbar_valid[0 +: 2]),
    .xbar_data        (xbar_data[0 +: 128]),
    .xbar_credit      (xbar_credit[0 +: 2]),
    .chunk_valid      (chunk_valid[0]),
    .chunk_data       (chunk_data[0 +: 64]),
    .chunk_credit     (chunk_credit[0]),
    .split_valid      (split_valid[0]),
    .split_data       (split_data[0 +: 64]),
    .split_credit     (split_credit[0]),
    .eng_valid        (eng_valid[0 +: 4]),
    .eng_data         (eng_data[0 +: 256]),
    .eng_credit       (eng_credit[0 +: 4]),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .cfg_credit_init  (cfg_credit_init),
    .cfg_root_gate_en (root_gate_enable),
    .cfg_clock_on     (clock_on),
    .cfg_clear        (cfg_clear),
    .cfg_bist         (cfg_bist),
    .stat_busy        (stat_busy[0]),
    .stat_sweep       (stat_sweep[0]),
    .stat_bist_done   (stat_bist_done[0]),
    .stat_bist_fail   (stat_bist_fail[0 +: 12]),
    .stat_survivors   (stat_survivors[0 +: 4]),
    .stat_repeats     (stat_repeats[0 +: 4])
  );

  fd_slice u_slice1 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[1]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[0 +: 8]),
    .scan_out         (scan_chain[8 +: 8]),
    .xbar_wake        (xbar_wake[1]),
    .xbar_valid       (xbar_valid[2 +: 2]),
    .xbar_data        (xbar_data[128 +: 128]),
    .xbar_credit      (xbar_credit[2 +: 2]),
    .chunk_valid      (chunk_valid[1]),
    .chunk_data       (chunk_data[64 +: 64]),
    .chunk_credit     (chunk_credit[1]),
    .split_valid      (split_valid[1]),
    .split_data       (split_data[64 +: 64]),
    .split_credit     (split_credit[1]),
    .eng_valid        (eng_valid[4 +: 4]),
    .eng_data         (eng_data[256 +: 256]),
    .eng_credit       (eng_credit[4 +: 4]),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .cfg_credit_init  (cfg_credit_init),
    .cfg_root_gate_en (root_gate_enable),
    .cfg_clock_on     (clock_on),
    .cfg_clear        (cfg_clear),
    .cfg_bist         (cfg_bist),
    .stat_busy        (stat_busy[1]),
    .stat_sweep       (stat_sweep[1]),
    .stat_bist_done   (stat_bist_done[1]),
    .stat_bist_fail   (stat_bist_fail[12 +: 12]),
    .stat_survivors   (stat_survivors[4 +: 4]),
    .stat_repeats     (stat_repeats[4 +: 4])
  );

  fd_slice u_slice2 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[2]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[8 +: 8]),
    .scan_out         (scan_chain[16 +: 8]),
    .xbar_wake        (xbar_wake[2]),
    .xbar_valid       (xbar_valid[4 +: 2]),
    .xbar_data        (xbar_data[256 +: 128]),
    .xbar_credit      (xbar_credit[4 +: 2]),
    .chunk_valid      (chunk_valid[2]),
    .chunk_data       (chunk_data[128 +: 64]),
    .chunk_credit     (chunk_credit[2]),
    .split_valid      (split_valid[2]),
    .split_data       (split_data[128 +: 64]),
    .split_credit     (split_credit[2]),
    .eng_valid        (eng_valid[8 +: 4]),
    .eng_data         (eng_data[512 +: 256]),
    .eng_credit       (eng_credit[8 +: 4]),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .cfg_credit_init  (cfg_credit_init),
    .cfg_root_gate_en (root_gate_enable),
    .cfg_clock_on     (clock_on),
    .cfg_clear        (cfg_clear),
    .cfg_bist         (cfg_bist),
    .stat_busy        (stat_busy[2]),
    .stat_sweep       (stat_sweep[2]),
    .stat_bist_done   (stat_bist_done[2]),
    .stat_bist_fail   (stat_bist_fail[24 +: 12]),
    .stat_survivors   (stat_survivors[8 +: 4]),
    .stat_repeats     (stat_repeats[8 +: 4])
  );

  fd_slice u_slice3 (
    .core_clk         (core_clk),
    .core_rst_n       (slice_reset_n[3]),
    .scan_mode        (scan_mode),
    .scan_en          (scan_en),
    .scan_in          (scan_chain[16 +: 8]),
    .scan_out         (scan_chain[24 +: 8]),
    .xbar_wake        (xbar_wake[3]),
    .xbar_valid       (xbar_valid[6 +: 2]),
    .xbar_data        (xbar_data[384 +: 128]),
    .xbar_credit      (xbar_credit[6 +: 2]),
    .chunk_valid      (chunk_valid[3]),
    .chunk_data       (chunk_data[192 +: 64]),
    .chunk_credit     (chunk_credit[3]),
    .split_valid      (split_valid[3]),
    .split_data       (split_data[192 +: 64]),
    .split_credit     (split_credit[3]),
    .eng_valid        (eng_valid[12 +: 4]),
    .eng_data         (eng_data[768 +: 256]),
    .eng_credit       (eng_credit[12 +: 4]),
    .cfg_valid        (cfg_valid),
    .cfg_threshold    (cfg_threshold),
    .cfg_credit_init  (cfg_credit_init),
    .cfg_root_gate_en (root_gate_enable),
    .cfg_clock_on     (clock_on),
    .cfg_clear        (cfg_clear),
    .cfg_bist         (cfg_bist),
    .stat_busy        (stat_busy[3]),
    .stat_sweep       (stat_sweep[3]),
    .stat_bist_done   (stat_bist_done[3]),
    .stat_bist_fail   (stat_bist_fail[36 +: 12]),
    .stat_survivors   (stat_survivors[12 +: 4]),
    .stat_repeats     (stat_repeats[12 +: 4])
  );

  assign scan_out = scan_chain[24 +: 8];

endmodule
