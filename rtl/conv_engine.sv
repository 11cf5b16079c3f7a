// Convolution engine top level: four partitions around the camera, register, weight and result paths.
module conv_engine
  import conv_pkg::*;
(
  input  logic        core_clk,
  input  logic        core_rst_n,

  // CAMERA
  input  logic        cam_pclk,
  input  logic        cam_rst_n,
  input  logic        cam_vsync,
  input  logic        cam_href,
  input  logic [7:0]  cam_data,

  // REGISTER PORT
  input  logic        hclk,
  input  logic        hresetn,
  input  logic        hsel,
  input  logic [31:0] haddr,
  input  logic [1:0]  htrans,
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [2:0]  hburst,            // ignored, a burst is taken as single transfers
  input  logic [3:0]  hprot,             // ignored
  // verilator lint_on UNUSEDSIGNAL
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,
  output logic        irq,

  // RESULT STREAM
  output logic [31:0] res_data,
  output logic [3:0]  res_parity,
  output logic        res_last,
  output logic        res_valid,
  input  logic        res_ready,

  // SCAN
  input  logic        scan_en,
  input  logic        test_mode,
  // verilator lint_off UNUSEDSIGNAL
  input  logic [35:0] scan_in,
  // verilator lint_on UNUSEDSIGNAL
  output logic [35:0] scan_out
);

  localparam int SEQ_STATE_W = 143;

  // RESETS
  logic [2:0] core_rst_n_set;
  logic       core_rst_n_major;
  logic       pix_rst_n;
  logic       camera_reset_core;
  logic       fab_rst_n;
  logic       core_reset_fab;
  logic [2:0] inject_reset_low;

  reset_control u_reset_control (
    .core_clk         (core_clk),
    .cam_pclk         (cam_pclk),
    .hclk             (hclk),
    .core_rst_n       (core_rst_n),
    .cam_rst_n        (cam_rst_n),
    .hresetn          (hresetn),
    .test_mode        (test_mode),
    .inject_reset_low (inject_reset_low),
    .core_rst_n_set   (core_rst_n_set),
    .core_rst_n_major (core_rst_n_major),
    .pix_rst_n        (pix_rst_n),
    .camera_reset_core(camera_reset_core),
    .fab_rst_n        (fab_rst_n),
    .core_reset_fab   (core_reset_fab)
  );

  // CAMERA PATH
  logic       fifo_write;
  logic [9:0] fifo_write_data;
  logic       fifo_full;
  logic       fifo_read;
  logic [9:0] fifo_read_data;
  logic       fifo_empty;

  cam_port u_cam_port (
    .cam_pclk  (cam_pclk),
    .rst_n     (pix_rst_n),
    .cam_vsync (cam_vsync),
    .cam_href  (cam_href),
    .cam_data  (cam_data),
    .fifo_full (fifo_full),
    .fifo_write(fifo_write),
    .fifo_data (fifo_write_data)
  );

  pixel_fifo u_pixel_fifo (
    .write_clk  (cam_pclk),
    .write_rst_n(pix_rst_n),
    .write      (fifo_write),
    .write_data (fifo_write_data),
    .full       (fifo_full),
    .read_clk   (core_clk),
    .read_rst_n (core_rst_n_major),
    .read_clear (camera_reset_core),
    .read       (fifo_read),
    .read_data  (fifo_read_data),
    .empty      (fifo_empty)
  );

  // REGISTER PATH
  logic        request;
  logic        request_write;
  logic [9:0]  request_address;
  logic [31:0] request_wdata;
  logic        acknowledge;
  logic        acknowledge_error;
  logic [31:0] acknowledge_rdata;
  logic        access_valid;
  logic        access_write;
  logic [9:0]  access_address;
  logic [31:0] access_wdata;
  logic        response_valid;
  logic        response_error;
  logic [31:0] response_rdata;

  // The fabric releases hresetn in step with hclk, so the port takes it directly and serves a
  // transfer in the first cycle after it, which a synchronizer would lose.
  ahb_port u_ahb_port (
    .hclk             (hclk),
    .rst_n            (hresetn),
    .hsel             (hsel),
    .haddr            (haddr),
    .htrans           (htrans),
    .hwrite           (hwrite),
    .hsize            (hsize),
    .hwdata           (hwdata),
    .hready           (hready),
    .hreadyout        (hreadyout),
    .hresp            (hresp),
    .hrdata           (hrdata),
    .core_reset_fab   (core_reset_fab),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_rdata(acknowledge_rdata)
  );

  // hresetn does not reach the core side. The request falls with it, and the core side finishes
  // its four phases within the minimum reset, so the register file never sees an access cut
  // between two of its edges.
  register_handshake u_register_handshake (
    .clk              (core_clk),
    .rst_n            (core_rst_n_major),
    .request          (request),
    .request_write    (request_write),
    .request_address  (request_address),
    .request_wdata    (request_wdata),
    .acknowledge      (acknowledge),
    .acknowledge_error(acknowledge_error),
    .acknowledge_rdata(acknowledge_rdata),
    .access_valid     (access_valid),
    .access_write     (access_write),
    .access_address   (access_address),
    .access_wdata     (access_wdata),
    .response_valid   (response_valid),
    .response_error   (response_error),
    .response_rdata   (response_rdata)
  );

  // REGISTER FILE
  config_t [2:0]      configuration;
  logic [2:0]         start;
  logic [2:0]         clear;
  inject_t [2:0]      copy_inject;
  logic [2:0]         top_inject_valid;
  logic [2:0][1:0]    top_inject_target;
  logic [2:0][6:0]    top_inject_bit;
  logic [2:0]         result_inject_valid;
  logic [2:0]         top_inject_high;
  logic               store_inject_arm;
  logic               store_inject_target;
  logic [6:0]         store_inject_bit_a;
  logic [6:0]         store_inject_bit_b;
  logic               store_inject_double;
  logic               host_weight_write;
  logic [8:0]         host_weight_address;
  logic [WGT_W-1:0]   host_weight_data;
  logic [2:0]         busy;
  logic               uncorrectable;
  logic               reloaded;
  logic [1:0]         ws_corrected;
  logic               ws_double;
  logic [1:0]         ws_corrected_half;
  logic               lb_corrected;
  logic               lb_double;
  logic               line_dropped;
  logic               overrun;
  logic               parity_error;
  logic [3:0][2:0]    st_flag;
  logic [3:0][2:0]    st_uncorr;
  logic [3:0][LANES-1:0] st_wrap;
  logic [3:0][23:0]   st_count;
  logic [3:0][14:0]   st_first;
  logic [2:0]         top_log_flag;
  logic [2:0][7:0]    top_log_count;
  logic               irq_core;

  reg_file u_reg_file (
    .clk                (core_clk),
    .rst_n              (core_rst_n_major),
    .set_rst_n          (core_rst_n_set),
    .access_valid       (access_valid),
    .access_write       (access_write),
    .access_address     (access_address),
    .access_wdata       (access_wdata),
    .response_valid     (response_valid),
    .response_error     (response_error),
    .response_rdata     (response_rdata),
    .configuration      (configuration),
    .start              (start),
    .clear              (clear),
    .copy_inject        (copy_inject),
    .top_inject_valid   (top_inject_valid),
    .top_inject_target  (top_inject_target),
    .top_inject_bit     (top_inject_bit),
    .result_inject_valid(result_inject_valid),
    .top_inject_high    (top_inject_high),
    .store_inject_arm   (store_inject_arm),
    .store_inject_target(store_inject_target),
    .store_inject_bit_a (store_inject_bit_a),
    .store_inject_bit_b (store_inject_bit_b),
    .store_inject_double(store_inject_double),
    .weight_write       (host_weight_write),
    .weight_address     (host_weight_address),
    .weight_data        (host_weight_data),
    .busy               (busy),
    .uncorrectable      (uncorrectable),
    .reloaded           (reloaded),
    .ws_corrected       (ws_corrected),
    .ws_double          (ws_double),
    .lb_corrected       (lb_corrected),
    .lb_double          (lb_double),
    .line_dropped       (line_dropped),
    .overrun            (overrun),
    .parity_error       (parity_error),
    .st_flag            (st_flag),
    .st_count           (st_count),
    .st_first           (st_first),
    .st_wrap            (st_wrap),
    .top_log_flag       (top_log_flag),
    .top_log_count      (top_log_count),
    .irq_core           (irq_core)
  );

  sync_2ff #(
    .WIDTH(1)
  ) u_irq_sync (
    .clk  (hclk),
    .rst_n(fab_rst_n),
    .d    (irq_core),
    .q    (irq)
  );

  for (genvar set = 0; set < 3; set++) begin : g_reset_inject
    assign inject_reset_low[set] = top_inject_valid[set] && (top_inject_target[set] == 2'd2);
  end

  // SEQUENCERS
  logic [2:0][SEQ_STATE_W-1:0] seq_state;
  logic [2:0][SEQ_STATE_W-1:0] seq_voted;
  logic [2:0]         capture_arm;
  logic [2:0][1:0]    buffer_release;
  logic [2:0]         loader_valid;
  logic [2:0]         loader_buffer;
  logic [2:0][1:0]    loader_part;
  logic [2:0][8:0]    loader_column;
  logic [2:0]         seq_weight_read;
  logic [2:0][8:0]    seq_weight_address;
  logic [2:0]         weight_pending;
  cmd_t [2:0]         seq_command;
  logic [2:0]         weight_valid;
  logic [2:0]         load_valid;
  logic [2:0][3:0]    seq_shift;
  logic [2:0]         seq_relu;
  logic [2:0][1:0]    drain_select;
  logic [2:0]         drain_credit;
  logic [2:0]         stream_empty;
  logic [2:0]         drain_issue;
  logic [2:0]         drain_last;
  logic [2:0]         seq_uncorrectable;
  logic [2:0]         seq_reloaded;
  logic [1:0]         buffer_full;
  logic [1:0][4:0]    buffer_line;
  logic [1:0][10:0]   buffer_length;
  logic               capture_active;

  layer_seq #(
    .STATE_W(SEQ_STATE_W)
  ) u_seq0 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_set[0]),
    .configuration (configuration[0]),
    .start         (start[0]),
    .inject_valid  (top_inject_valid[0] && (top_inject_target[0] == 2'd3)),
    .inject_high_valid(top_inject_high[0]),
    .inject_bit    (top_inject_bit[0]),
    .state         (seq_state[0]),
    .voted_state   (seq_voted[0]),
    .peer_a        (seq_state[1]),
    .peer_b        (seq_state[2]),
    .buffer_full   (buffer_full),
    .buffer_line   (buffer_line),
    .capture_active(capture_active),
    .capture_arm   (capture_arm[0]),
    .buffer_release(buffer_release[0]),
    .loader_valid  (loader_valid[0]),
    .loader_buffer (loader_buffer[0]),
    .loader_part   (loader_part[0]),
    .loader_column (loader_column[0]),
    .weight_read   (seq_weight_read[0]),
    .weight_address(seq_weight_address[0]),
    .weight_pending(weight_pending[0]),
    .command       (seq_command[0]),
    .weight_valid  (weight_valid[0]),
    .load_valid    (load_valid[0]),
    .shift         (seq_shift[0]),
    .relu          (seq_relu[0]),
    .st_flag       (st_flag),
    .st_uncorr     (st_uncorr),
    .drain_select  (drain_select[0]),
    .drain_credit  (drain_credit[0]),
    .stream_empty  (stream_empty[0]),
    .drain_issue   (drain_issue[0]),
    .drain_last    (drain_last[0]),
    .busy          (busy[0]),
    .uncorrectable (seq_uncorrectable[0]),
    .reloaded      (seq_reloaded[0])
  );

  layer_seq #(
    .STATE_W(SEQ_STATE_W)
  ) u_seq1 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_set[1]),
    .configuration (configuration[1]),
    .start         (start[1]),
    .inject_valid  (top_inject_valid[1] && (top_inject_target[1] == 2'd3)),
    .inject_high_valid(top_inject_high[1]),
    .inject_bit    (top_inject_bit[1]),
    .state         (seq_state[1]),
    .voted_state   (seq_voted[1]),
    .peer_a        (seq_state[0]),
    .peer_b        (seq_state[2]),
    .buffer_full   (buffer_full),
    .buffer_line   (buffer_line),
    .capture_active(capture_active),
    .capture_arm   (capture_arm[1]),
    .buffer_release(buffer_release[1]),
    .loader_valid  (loader_valid[1]),
    .loader_buffer (loader_buffer[1]),
    .loader_part   (loader_part[1]),
    .loader_column (loader_column[1]),
    .weight_read   (seq_weight_read[1]),
    .weight_address(seq_weight_address[1]),
    .weight_pending(weight_pending[1]),
    .command       (seq_command[1]),
    .weight_valid  (weight_valid[1]),
    .load_valid    (load_valid[1]),
    .shift         (seq_shift[1]),
    .relu          (seq_relu[1]),
    .st_flag       (st_flag),
    .st_uncorr     (st_uncorr),
    .drain_select  (drain_select[1]),
    .drain_credit  (drain_credit[1]),
    .stream_empty  (stream_empty[1]),
    .drain_issue   (drain_issue[1]),
    .drain_last    (drain_last[1]),
    .busy          (busy[1]),
    .uncorrectable (seq_uncorrectable[1]),
    .reloaded      (seq_reloaded[1])
  );

  layer_seq #(
    .STATE_W(SEQ_STATE_W)
  ) u_seq2 (
    .clk           (core_clk),
    .rst_n         (core_rst_n_set[2]),
    .configuration (configuration[2]),
    .start         (start[2]),
    .inject_valid  (top_inject_valid[2] && (top_inject_target[2] == 2'd3)),
    .inject_high_valid(top_inject_high[2]),
    .inject_bit    (top_inject_bit[2]),
    .state         (seq_state[2]),
    .voted_state   (seq_voted[2]),
    .peer_a        (seq_state[0]),
    .peer_b        (seq_state[1]),
    .buffer_full   (buffer_full),
    .buffer_line   (buffer_line),
    .capture_active(capture_active),
    .capture_arm   (capture_arm[2]),
    .buffer_release(buffer_release[2]),
    .loader_valid  (loader_valid[2]),
    .loader_buffer (loader_buffer[2]),
    .loader_part   (loader_part[2]),
    .loader_column (loader_column[2]),
    .weight_read   (seq_weight_read[2]),
    .weight_address(seq_weight_address[2]),
    .weight_pending(weight_pending[2]),
    .command       (seq_command[2]),
    .weight_valid  (weight_valid[2]),
    .load_valid    (load_valid[2]),
    .shift         (seq_shift[2]),
    .relu          (seq_relu[2]),
    .st_flag       (st_flag),
    .st_uncorr     (st_uncorr),
    .drain_select  (drain_select[2]),
    .drain_credit  (drain_credit[2]),
    .stream_empty  (stream_empty[2]),
    .drain_issue   (drain_issue[2]),
    .drain_last    (drain_last[2]),
    .busy          (busy[2]),
    .uncorrectable (seq_uncorrectable[2]),
    .reloaded      (seq_reloaded[2])
  );

  // SINGLE CONTROLS FROM THE VOTE
  logic              arm_voted;
  logic [1:0]        release_voted;
  logic              weight_read_voted;
  logic [8:0]        weight_address_voted;
  logic [1:0]        select_voted;
  logic [16:0]       window_voted;

  majority_voter #(
    .WIDTH(15)
  ) u_control_voter (
    .in_a ({capture_arm[0], buffer_release[0], seq_weight_read[0], seq_weight_address[0], drain_select[0]}),
    .in_b ({capture_arm[1], buffer_release[1], seq_weight_read[1], seq_weight_address[1], drain_select[1]}),
    .in_c ({capture_arm[2], buffer_release[2], seq_weight_read[2], seq_weight_address[2], drain_select[2]}),
    .voted({arm_voted, release_voted, weight_read_voted, weight_address_voted, select_voted})
  );

  majority_voter #(
    .WIDTH(17)
  ) u_window_voter (
    .in_a ({configuration[0].first_line, configuration[0].lines}),
    .in_b ({configuration[1].first_line, configuration[1].lines}),
    .in_c ({configuration[2].first_line, configuration[2].lines}),
    .voted(window_voted)
  );

  majority_voter #(
    .WIDTH(2)
  ) u_event_voter (
    .in_a ({seq_uncorrectable[0], seq_reloaded[0]}),
    .in_b ({seq_uncorrectable[1], seq_reloaded[1]}),
    .in_c ({seq_uncorrectable[2], seq_reloaded[2]}),
    .voted({uncorrectable, reloaded})
  );

  // LINE CAPTURE
  logic        lb_write;
  logic        lb_write_buffer;
  logic [8:0]  lb_write_address;
  logic [23:0] lb_write_data;
  logic        lb_read;
  logic        lb_read_buffer;
  logic [8:0]  lb_read_address;
  logic [31:0] lb_read_word;

  line_writer u_line_writer (
    .clk           (core_clk),
    .rst_n         (core_rst_n_major),
    .fifo_empty    (fifo_empty),
    .fifo_data     (fifo_read_data),
    .fifo_read     (fifo_read),
    .camera_reset  (camera_reset_core),
    .arm           (arm_voted),
    .first_line    (window_voted[16:6]),
    .lines         (window_voted[5:0]),
    .buffer_write  (lb_write),
    .write_buffer  (lb_write_buffer),
    .write_address (lb_write_address),
    .write_data    (lb_write_data),
    .buffer_full   (buffer_full),
    .buffer_line   (buffer_line),
    .buffer_length (buffer_length),
    .buffer_release(release_voted),
    .line_dropped  (line_dropped),
    .overrun       (overrun),
    .capture_active(capture_active)
  );

  line_buffers u_line_buffers (
    .clk          (core_clk),
    .rst_n        (core_rst_n_major),
    .write        (lb_write),
    .write_buffer (lb_write_buffer),
    .write_address(lb_write_address),
    .write_data   (lb_write_data),
    .read         (lb_read),
    .read_buffer  (lb_read_buffer),
    .read_address (lb_read_address),
    .read_word    (lb_read_word),
    .inject_arm   (store_inject_arm),
    .inject_select(!store_inject_target),
    .inject_bit_a (store_inject_bit_a),
    .inject_bit_b (store_inject_bit_b),
    .inject_double(store_inject_double)
  );

  // TILE LOADER
  logic [2:0][WGT_W-1:0] load_word;

  tile_loader u_tile_loader (
    .clk           (core_clk),
    .set_rst_n     (core_rst_n_set),
    .configuration (configuration),
    .request_valid (loader_valid),
    .request_buffer(loader_buffer),
    .request_part  (loader_part),
    .request_column(loader_column),
    .buffer_length (buffer_length),
    .read          (lb_read),
    .read_buffer   (lb_read_buffer),
    .read_address  (lb_read_address),
    .read_word     (lb_read_word),
    .load_word     (load_word),
    .lb_corrected  (lb_corrected),
    .lb_double     (lb_double)
  );

  // WEIGHT STORE
  logic [2:0][WGT_W-1:0] weight_word;

  weight_store u_weight_store (
    .clk          (core_clk),
    .rst_n        (core_rst_n_major),
    .set_rst_n    (core_rst_n_set),
    .scan_en      (scan_en),
    .write        (host_weight_write),
    .write_address(host_weight_address),
    .write_data   (host_weight_data),
    .inject_arm   (store_inject_arm),
    .inject_select(store_inject_target),
    .inject_bit_a (store_inject_bit_a),
    .inject_bit_b (store_inject_bit_b),
    .inject_double(store_inject_double),
    .read         (weight_read_voted),
    .read_address (weight_address_voted),
    .read_pending (weight_pending),
    .word         (weight_word),
    .corrected    (ws_corrected_half),
    .double_error (ws_double)
  );

  assign ws_corrected = {1'b0, ws_corrected_half[0]} + {1'b0, ws_corrected_half[1]};

  // BROADCAST REGISTERS
  cmd_t [2:0]            cmd_set;
  logic [2:0]            wgt_valid_set;
  logic [2:0][WGT_W-1:0] wgt_data_set;
  logic [2:0][3:0]       cfg_shift_set;
  logic [2:0]            cfg_relu_set;
  logic [2:0]            cfg_clear_set;
  logic [2:0]            cfg_inj_valid_set;
  logic [2:0][1:0]       cfg_inj_part_set;
  logic [2:0][1:0]       cfg_inj_copy_set;
  logic [2:0]            cfg_inj_sram_set;
  logic [2:0][10:0]      cfg_inj_bit_set;

  broadcast_set u_broadcast0 (
    .clk            (core_clk),
    .rst_n          (core_rst_n_set[0]),
    .scan_en        (scan_en),
    .command        (seq_command[0]),
    .weight_valid   (weight_valid[0]),
    .weight_word    (weight_word[0]),
    .load_valid     (load_valid[0]),
    .load_word      (load_word[0]),
    .shift          (seq_shift[0]),
    .relu           (seq_relu[0]),
    .clear          (clear[0]),
    .copy_inject    (copy_inject[0]),
    .inject_valid   (top_inject_valid[0]),
    .inject_target  (top_inject_target[0]),
    .inject_bit     (top_inject_bit[0]),
    .cmd_q          (cmd_set[0]),
    .wgt_valid_q    (wgt_valid_set[0]),
    .wgt_data_q     (wgt_data_set[0]),
    .cfg_shift_q    (cfg_shift_set[0]),
    .cfg_relu_q     (cfg_relu_set[0]),
    .cfg_clear_q    (cfg_clear_set[0]),
    .cfg_inj_valid_q(cfg_inj_valid_set[0]),
    .cfg_inj_part_q (cfg_inj_part_set[0]),
    .cfg_inj_copy_q (cfg_inj_copy_set[0]),
    .cfg_inj_sram_q (cfg_inj_sram_set[0]),
    .cfg_inj_bit_q  (cfg_inj_bit_set[0])
  );

  broadcast_set u_broadcast1 (
    .clk            (core_clk),
    .rst_n          (core_rst_n_set[1]),
    .scan_en        (scan_en),
    .command        (seq_command[1]),
    .weight_valid   (weight_valid[1]),
    .weight_word    (weight_word[1]),
    .load_valid     (load_valid[1]),
    .load_word      (load_word[1]),
    .shift          (seq_shift[1]),
    .relu           (seq_relu[1]),
    .clear          (clear[1]),
    .copy_inject    (copy_inject[1]),
    .inject_valid   (top_inject_valid[1]),
    .inject_target  (top_inject_target[1]),
    .inject_bit     (top_inject_bit[1]),
    .cmd_q          (cmd_set[1]),
    .wgt_valid_q    (wgt_valid_set[1]),
    .wgt_data_q     (wgt_data_set[1]),
    .cfg_shift_q    (cfg_shift_set[1]),
    .cfg_relu_q     (cfg_relu_set[1]),
    .cfg_clear_q    (cfg_clear_set[1]),
    .cfg_inj_valid_q(cfg_inj_valid_set[1]),
    .cfg_inj_part_q (cfg_inj_part_set[1]),
    .cfg_inj_copy_q (cfg_inj_copy_set[1]),
    .cfg_inj_sram_q (cfg_inj_sram_set[1]),
    .cfg_inj_bit_q  (cfg_inj_bit_set[1])
  );

  broadcast_set u_broadcast2 (
    .clk            (core_clk),
    .rst_n          (core_rst_n_set[2]),
    .scan_en        (scan_en),
    .command        (seq_command[2]),
    .weight_valid   (weight_valid[2]),
    .weight_word    (weight_word[2]),
    .load_valid     (load_valid[2]),
    .load_word      (load_word[2]),
    .shift          (seq_shift[2]),
    .relu           (seq_relu[2]),
    .clear          (clear[2]),
    .copy_inject    (copy_inject[2]),
    .inject_valid   (top_inject_valid[2]),
    .inject_target  (top_inject_target[2]),
    .inject_bit     (top_inject_bit[2]),
    .cmd_q          (cmd_set[2]),
    .wgt_valid_q    (wgt_valid_set[2]),
    .wgt_data_q     (wgt_data_set[2]),
    .cfg_shift_q    (cfg_shift_set[2]),
    .cfg_relu_q     (cfg_relu_set[2]),
    .cfg_clear_q    (cfg_clear_set[2]),
    .cfg_inj_valid_q(cfg_inj_valid_set[2]),
    .cfg_inj_part_q (cfg_inj_part_set[2]),
    .cfg_inj_copy_q (cfg_inj_copy_set[2]),
    .cfg_inj_sram_q (cfg_inj_sram_set[2]),
    .cfg_inj_bit_q  (cfg_inj_bit_set[2])
  );

  // PARTITION PIN VECTORS
  logic [2:0]   pin_cmd_valid;
  logic [2:0]   pin_cmd_first;
  logic [2:0]   pin_cmd_last;
  logic [2:0]   pin_cmd_pad;
  logic [5:0]   pin_cmd_sel;
  logic [5:0]   pin_cmd_pack;
  logic [8:0]   pin_cmd_op;
  logic [26:0]  pin_cmd_addr;
  logic [383:0] pin_wgt_data;
  logic [11:0]  pin_cfg_shift;
  logic [5:0]   pin_cfg_inj_part;
  logic [5:0]   pin_cfg_inj_copy;
  logic [32:0]  pin_cfg_inj_bit;

  for (genvar set = 0; set < 3; set++) begin : g_pins
    assign pin_cmd_valid[set] = cmd_set[set].valid;
    assign pin_cmd_first[set] = cmd_set[set].first;
    assign pin_cmd_last[set] = cmd_set[set].last;
    assign pin_cmd_pad[set] = cmd_set[set].pad;
    assign pin_cmd_sel[2*set +: 2] = cmd_set[set].sel;
    assign pin_cmd_pack[2*set +: 2] = cmd_set[set].pack;
    assign pin_cmd_op[3*set +: 3] = cmd_set[set].op;
    assign pin_cmd_addr[ADDR_W*set +: ADDR_W] = cmd_set[set].addr;
    assign pin_wgt_data[WGT_W*set +: WGT_W] = wgt_data_set[set];
    assign pin_cfg_shift[4*set +: 4] = cfg_shift_set[set];
    assign pin_cfg_inj_part[2*set +: 2] = cfg_inj_part_set[set];
    assign pin_cfg_inj_copy[2*set +: 2] = cfg_inj_copy_set[set];
    assign pin_cfg_inj_bit[11*set +: 11] = cfg_inj_bit_set[set];
  end

  // PARTITIONS
  logic [PARTS-1:0]             rd_valid;
  logic [PARTS-1:0][WORD_W-1:0] rd_data;
  logic [PARTS-1:0][3:0]        rd_parity;

  conv_partition u_part0 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_major),
    .copy_rst_n   (core_rst_n_set),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[7:0]),
    .scan_out     (scan_out[7:0]),
    .part_index   (2'd0),
    .cmd_valid    (pin_cmd_valid),
    .cmd_first    (pin_cmd_first),
    .cmd_last     (pin_cmd_last),
    .cmd_pad      (pin_cmd_pad),
    .cmd_sel      (pin_cmd_sel),
    .cmd_pack     (pin_cmd_pack),
    .cmd_op       (pin_cmd_op),
    .cmd_addr     (pin_cmd_addr),
    .wgt_valid    (wgt_valid_set),
    .wgt_data     (pin_wgt_data),
    .cfg_shift    (pin_cfg_shift),
    .cfg_relu     (cfg_relu_set),
    .cfg_clear    (cfg_clear_set),
    .cfg_inj_valid(cfg_inj_valid_set),
    .cfg_inj_part (pin_cfg_inj_part),
    .cfg_inj_copy (pin_cfg_inj_copy),
    .cfg_inj_sram (cfg_inj_sram_set),
    .cfg_inj_bit  (pin_cfg_inj_bit),
    .rd_valid     (rd_valid[0]),
    .rd_data      (rd_data[0]),
    .rd_parity    (rd_parity[0]),
    .st_flag      (st_flag[0]),
    .st_uncorr    (st_uncorr[0]),
    .st_wrap      (st_wrap[0]),
    .st_count     (st_count[0]),
    .st_first     (st_first[0])
  );

  conv_partition u_part1 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_major),
    .copy_rst_n   (core_rst_n_set),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[15:8]),
    .scan_out     (scan_out[15:8]),
    .part_index   (2'd1),
    .cmd_valid    (pin_cmd_valid),
    .cmd_first    (pin_cmd_first),
    .cmd_last     (pin_cmd_last),
    .cmd_pad      (pin_cmd_pad),
    .cmd_sel      (pin_cmd_sel),
    .cmd_pack     (pin_cmd_pack),
    .cmd_op       (pin_cmd_op),
    .cmd_addr     (pin_cmd_addr),
    .wgt_valid    (wgt_valid_set),
    .wgt_data     (pin_wgt_data),
    .cfg_shift    (pin_cfg_shift),
    .cfg_relu     (cfg_relu_set),
    .cfg_clear    (cfg_clear_set),
    .cfg_inj_valid(cfg_inj_valid_set),
    .cfg_inj_part (pin_cfg_inj_part),
    .cfg_inj_copy (pin_cfg_inj_copy),
    .cfg_inj_sram (cfg_inj_sram_set),
    .cfg_inj_bit  (pin_cfg_inj_bit),
    .rd_valid     (rd_valid[1]),
    .rd_data      (rd_data[1]),
    .rd_parity    (rd_parity[1]),
    .st_flag      (st_flag[1]),
    .st_uncorr    (st_uncorr[1]),
    .st_wrap      (st_wrap[1]),
    .st_count     (st_count[1]),
    .st_first     (st_first[1])
  );

  conv_partition u_part2 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_major),
    .copy_rst_n   (core_rst_n_set),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[23:16]),
    .scan_out     (scan_out[23:16]),
    .part_index   (2'd2),
    .cmd_valid    (pin_cmd_valid),
    .cmd_first    (pin_cmd_first),
    .cmd_last     (pin_cmd_last),
    .cmd_pad      (pin_cmd_pad),
    .cmd_sel      (pin_cmd_sel),
    .cmd_pack     (pin_cmd_pack),
    .cmd_op       (pin_cmd_op),
    .cmd_addr     (pin_cmd_addr),
    .wgt_valid    (wgt_valid_set),
    .wgt_data     (pin_wgt_data),
    .cfg_shift    (pin_cfg_shift),
    .cfg_relu     (cfg_relu_set),
    .cfg_clear    (cfg_clear_set),
    .cfg_inj_valid(cfg_inj_valid_set),
    .cfg_inj_part (pin_cfg_inj_part),
    .cfg_inj_copy (pin_cfg_inj_copy),
    .cfg_inj_sram (cfg_inj_sram_set),
    .cfg_inj_bit  (pin_cfg_inj_bit),
    .rd_valid     (rd_valid[2]),
    .rd_data      (rd_data[2]),
    .rd_parity    (rd_parity[2]),
    .st_flag      (st_flag[2]),
    .st_uncorr    (st_uncorr[2]),
    .st_wrap      (st_wrap[2]),
    .st_count     (st_count[2]),
    .st_first     (st_first[2])
  );

  conv_partition u_part3 (
    .core_clk     (core_clk),
    .core_rst_n   (core_rst_n_major),
    .copy_rst_n   (core_rst_n_set),
    .scan_en      (scan_en),
    .test_mode    (test_mode),
    .scan_in      (scan_in[31:24]),
    .scan_out     (scan_out[31:24]),
    .part_index   (2'd3),
    .cmd_valid    (pin_cmd_valid),
    .cmd_first    (pin_cmd_first),
    .cmd_last     (pin_cmd_last),
    .cmd_pad      (pin_cmd_pad),
    .cmd_sel      (pin_cmd_sel),
    .cmd_pack     (pin_cmd_pack),
    .cmd_op       (pin_cmd_op),
    .cmd_addr     (pin_cmd_addr),
    .wgt_valid    (wgt_valid_set),
    .wgt_data     (pin_wgt_data),
    .cfg_shift    (pin_cfg_shift),
    .cfg_relu     (cfg_relu_set),
    .cfg_clear    (cfg_clear_set),
    .cfg_inj_valid(cfg_inj_valid_set),
    .cfg_inj_part (pin_cfg_inj_part),
    .cfg_inj_copy (pin_cfg_inj_copy),
    .cfg_inj_sram (cfg_inj_sram_set),
    .cfg_inj_bit  (pin_cfg_inj_bit),
    .rd_valid     (rd_valid[3]),
    .rd_data      (rd_data[3]),
    .rd_parity    (rd_parity[3]),
    .st_flag      (st_flag[3]),
    .st_uncorr    (st_uncorr[3]),
    .st_wrap      (st_wrap[3]),
    .st_count     (st_count[3]),
    .st_first     (st_first[3])
  );

  // The top's own chains are stitched after floorplanning
  assign scan_out[35:32] = 4'd0;

  // DRAIN SPINE REGISTER
  // A DRAIN decided in cycle d stands at the partition pins in d+1, leaves the partition in d+5
  // and stands here in d+6
  logic              arrive_valid;
  logic [WORD_W-1:0] arrive_data;
  logic [3:0]        arrive_parity;

  always_ff @(posedge core_clk or negedge core_rst_n_major) begin
    if (!core_rst_n_major) begin
      arrive_valid <= 1'b0;
      arrive_data <= '0;
      arrive_parity <= 4'd0;
    end else begin
      arrive_valid <= rd_valid[select_voted];
      arrive_data <= rd_data[select_voted];
      arrive_parity <= rd_parity[select_voted];
    end
  end

  // RESULT STREAM
  logic [2:0][19:0] control_copy;
  logic [2:0][19:0] control_vote;

  result_stream u_result_stream (
    .clk          (core_clk),
    .rst_n        (core_rst_n_major),
    .set_rst_n    (core_rst_n_set),
    .drain_issue  (drain_issue),
    .drain_last   (drain_last),
    .drain_credit (drain_credit),
    .empty        (stream_empty),
    .inject_valid (result_inject_valid),
    .inject_bit   (top_inject_bit),
    .control_copy (control_copy),
    .control_vote (control_vote),
    .arrive_valid (arrive_valid),
    .arrive_data  (arrive_data),
    .arrive_parity(arrive_parity),
    .parity_error (parity_error),
    .res_valid    (res_valid),
    .res_data     (res_data),
    .res_parity   (res_parity),
    .res_last     (res_last),
    .res_ready    (res_ready)
  );

  // DISAGREEMENT LOGS OF THE SETS
  // The logs are diagnostics and take the majority reset, so that an injected reset of one set
  // does not clear the log that would show it.
  logic busy_voted;

  assign busy_voted = (busy[0] & busy[1]) | (busy[0] & busy[2]) | (busy[1] & busy[2]);

  vote_log u_vote_log0 (
    .clk  (core_clk),
    .rst_n(core_rst_n_major),
    .clear(clear[0]),
    .copy ({busy[0], control_copy[0], seq_state[0]}),
    .voted({busy_voted, control_vote[0], seq_voted[0]}),
    .flag (top_log_flag[0]),
    .count(top_log_count[0])
  );

  vote_log u_vote_log1 (
    .clk  (core_clk),
    .rst_n(core_rst_n_major),
    .clear(clear[1]),
    .copy ({busy[1], control_copy[1], seq_state[1]}),
    .voted({busy_voted, control_vote[1], seq_voted[1]}),
    .flag (top_log_flag[1]),
    .count(top_log_count[1])
  );

  vote_log u_vote_log2 (
    .clk  (core_clk),
    .rst_n(core_rst_n_major),
    .clear(clear[2]),
    .copy ({busy[2], control_copy[2], seq_state[2]}),
    .voted({busy_voted, control_vote[2], seq_voted[2]}),
    .flag (top_log_flag[2]),
    .count(top_log_count[2])
  );

endmodule
