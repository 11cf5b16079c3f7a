// Broadcast registers of one set, driving that set's pins of all four partitions.
module broadcast_set
  import conv_pkg::*;
(
  input  logic              clk,
  input  logic              rst_n,             // own core reset synchronizer
  input  logic              scan_en,

  // FROM THE SET
  input  cmd_t              command,
  input  logic              weight_valid,
  input  logic [WGT_W-1:0]  weight_word,
  input  logic              load_valid,
  input  logic [WGT_W-1:0]  load_word,
  input  logic [3:0]        shift,
  input  logic              relu,
  input  logic              clear,
  input  inject_t           copy_inject,
  input  logic              inject_valid,      // INJ_TOP for this set
  input  logic [1:0]        inject_target,
  input  logic [6:0]        inject_bit,

  // PARTITION PINS OF THE SET
  output cmd_t              cmd_q,
  output logic              wgt_valid_q,
  output logic [WGT_W-1:0]  wgt_data_q,
  output logic [3:0]        cfg_shift_q,
  output logic              cfg_relu_q,
  output logic              cfg_clear_q,
  output logic              cfg_inj_valid_q,
  output logic [1:0]        cfg_inj_part_q,
  output logic [1:0]        cfg_inj_copy_q,
  output logic              cfg_inj_sram_q,
  output logic [10:0]       cfg_inj_bit_q      // {group, bit}
);

  // INJECTION
  // A weight upset waits for the next word, since the copies take the register only with wgt_valid
  logic             weight_pending_q;
  logic [6:0]       weight_bit_q;
  logic             word_load;
  logic [WGT_W-1:0] weight_flip;
  logic [CMD_W-1:0] command_flip;

  assign word_load = weight_valid || load_valid;

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      weight_pending_q <= 1'b0;
      weight_bit_q <= 7'd0;
    end else if (inject_valid && (inject_target == 2'd0)) begin
      weight_pending_q <= 1'b1;
      weight_bit_q <= inject_bit;
    end else if (word_load) begin
      weight_pending_q <= 1'b0;
    end
  end

  assign weight_flip = (weight_pending_q && word_load) ? (WGT_W'(1) << weight_bit_q) : '0;
  assign command_flip = (inject_valid && (inject_target == 2'd1) && (inject_bit < 7'(CMD_W)))
                        ? (CMD_W'(1) << inject_bit) : '0;

  // WEIGHT AND LOAD WORDS
  // The word holds between loads, since the copies take it only with wgt_valid
  logic             word_clk;
  logic [WGT_W-1:0] word_next;

  assign word_next = weight_valid ? weight_word : load_word;

  clock_gate u_word_gate (
    .clk      (clk),
    .enable   (word_load),
    .scan_en  (scan_en),
    .gated_clk(word_clk)
  );

  always_ff @(posedge word_clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_data_q <= '0;
    end else begin
      wgt_data_q <= word_next ^ weight_flip;
    end
  end

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      wgt_valid_q <= 1'b0;
    end else begin
      wgt_valid_q <= word_load;
    end
  end

  // COMMAND AND CONFIGURATION
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      cmd_q <= '0;
      cfg_shift_q <= 4'd0;
      cfg_relu_q <= 1'b0;
      cfg_clear_q <= 1'b0;
      cfg_inj_valid_q <= 1'b0;
      cfg_inj_part_q <= 2'd0;
      cfg_inj_copy_q <= 2'd0;
      cfg_inj_sram_q <= 1'b0;
      cfg_inj_bit_q <= 11'd0;
    end else begin
      cmd_q <= command ^ command_flip;
      cfg_shift_q <= shift;
      cfg_relu_q <= relu;
      cfg_clear_q <= clear;
      cfg_inj_valid_q <= copy_inject.valid;
      cfg_inj_part_q <= copy_inject.part;
      cfg_inj_copy_q <= copy_inject.copy;
      cfg_inj_sram_q <= copy_inject.sram;
      cfg_inj_bit_q <= {copy_inject.group, copy_inject.bit_index};
    end
  end

endmodule
