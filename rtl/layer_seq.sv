// One of three voted copies of the layer sequencer.
module layer_seq
  import conv_pkg::*;
#(
  parameter int STATE_W = 143
) (
  input  logic               clk,
  input  logic               rst_n,             // own core reset synchronizer

  // verilator lint_off UNUSEDSIGNAL
  input  config_t            configuration,     // own set
  // verilator lint_on UNUSEDSIGNAL
  input  logic               start,
  input  logic               inject_valid,      // INJ_TOP target 3 for this set
  input  logic               inject_high_valid, // INJ_TOP target 5 for this set
  input  logic [6:0]         inject_bit,

  // VOTE
  output logic [STATE_W-1:0] state,
  output logic [STATE_W-1:0] voted_state,       // what the next state is computed from
  input  logic [STATE_W-1:0] peer_a,
  input  logic [STATE_W-1:0] peer_b,

  // LINE WRITER
  input  logic [1:0]         buffer_full,
  input  logic [1:0][4:0]    buffer_line,
  input  logic               capture_active,    // low: every stored line of the window is handed over
  output logic               capture_arm,
  output logic [1:0]         buffer_release,

  // TILE LOADER
  output logic               loader_valid,
  output logic               loader_buffer,
  output logic [1:0]         loader_part,
  output logic [8:0]         loader_column,

  // WEIGHT STORE
  output logic               weight_read,
  output logic [8:0]         weight_address,
  output logic               weight_pending,    // the cycle after a read

  // BROADCAST SET
  output cmd_t               command,
  output logic               weight_valid,      // corrected word goes to the broadcast register
  output logic               load_valid,        // load words go to the broadcast register
  output logic [3:0]         shift,
  output logic               relu,

  // PARTITIONS
  input  logic [3:0][2:0]    st_flag,           // partition, copy
  input  logic [3:0][2:0]    st_uncorr,
  output logic [1:0]         drain_select,

  // RESULT STREAM
  input  logic               drain_credit,
  input  logic               stream_empty,
  output logic               drain_issue,
  output logic               drain_last,

  // STATUS
  output logic               busy,              // registered, from the next state
  output logic               uncorrectable,
  output logic               reloaded
);

  // STATE LAYOUT (INJ_TOP target 3 reaches bits 0 to 127, target 5 bits 128 to 142 and busy)
  //   [3:0]     phase
  //   [7:4]     counter: line base steps, gap, line end and reload end waits
  //   [10:8]    layer
  //   [12:11]   cout_groups: C_out/4 - 1 of the running layer
  //   [14:13]   cin_groups: C_in/4 - 1 of the running layer
  //   [15]      k3: the running layer is 3x3
  //   [20:16]   line: output line y, loaded line, drained line
  //   [29:21]   column: output column x, loaded column, drained column
  //   [32:30]   group: lane group g
  //   [34:33]   tap_row: dy + 1
  //   [36:35]   tap_col: dx + 1
  //   [38:37]   word: input word j, drained group
  //   [40:39]   beat: channel in the word, partition being loaded, reload step
  //   [48:41]   address: read offset of the block, reload word, drain word
  //   [56:49]   pixel_start: read offset of the pixel's first tap
  //   [64:57]   row_step: offset from the last tap of a row to the first of the next
  //   [73:65]   fetch_address: next weight word to read
  //   [82:74]   fetch_last: last weight word of the layer's pixel, first its word count less one
  //   [91:83]   write_count: output words written in the layer
  //   [93:92]   write_word: word of the pixel that the next WRITE completes
  //   [102:94]  load_address: next tile word to load
  //   [103]     buffer: line buffer being loaded
  //   [105:104] part: partition being drained
  //   [111:106] write_delay: last beats of word-completing groups issued 1 to 6 cycles ago
  //   [114:112] fetch_delay: weight reads issued 1 to 3 cycles ago
  //   [119:115] load_delay: columns requested 1 to 5 cycles ago
  //   [129:120] drain_pipe: partition of the drains issued 1 to 5 cycles ago
  //   [141:130] uncorr_seen: st_uncorr of the previous cycle
  //   [142]     fetch_request: read the weight word at fetch_address in this cycle
  typedef struct packed {
    logic            fetch_request;
    logic [11:0]     uncorr_seen;
    logic [4:0][1:0] drain_pipe;
    logic [4:0]      load_delay;
    logic [2:0]      fetch_delay;
    logic [5:0]      write_delay;
    logic [1:0]      part;
    logic            buffer;
    logic [8:0]      load_address;
    logic [1:0]      write_word;
    logic [8:0]      write_count;
    logic [8:0]      fetch_last;
    logic [8:0]      fetch_address;
    logic [7:0]      row_step;
    logic [7:0]      pixel_start;
    logic [7:0]      address;
    logic [1:0]      beat;
    logic [1:0]      word;
    logic [1:0]      tap_col;
    logic [1:0]      tap_row;
    logic [2:0]      group;
    logic [8:0]      column;
    logic [4:0]      line;
    logic            k3;
    logic [1:0]      cin_groups;
    logic [1:0]      cout_groups;
    logic [2:0]      layer;
    logic [3:0]      counter;
    logic [3:0]      phase;
  } state_t;

  localparam logic [3:0] PH_IDLE = 4'd0;
  localparam logic [3:0] PH_ARM = 4'd1;
  localparam logic [3:0] PH_WAIT_LINE = 4'd2;
  localparam logic [3:0] PH_LINE = 4'd3;
  localparam logic [3:0] PH_LINE_END = 4'd4;
  localparam logic [3:0] PH_SETUP = 4'd5;
  localparam logic [3:0] PH_PROLOGUE = 4'd6;
  localparam logic [3:0] PH_BEATS = 4'd7;
  localparam logic [3:0] PH_GAP = 4'd8;
  localparam logic [3:0] PH_RELOAD = 4'd9;
  localparam logic [3:0] PH_RELOAD_END = 4'd10;
  localparam logic [3:0] PH_DRAIN_SETUP = 4'd11;
  localparam logic [3:0] PH_DRAIN = 4'd12;
  localparam logic [3:0] PH_FINISH = 4'd13;
  localparam logic [3:0] PH_LINE_BASE = 4'd14;
  localparam logic [3:0] PH_SETUP_WEIGHTS = 4'd15;

  // The last WRITE of a layer leaves the pins 6 cycles after its last beat and its result
  // reaches the copy logs 2 cycles later, so flags are read 10 cycles after the last beat.
  localparam logic [3:0] GAP_DECIDE = 4'd10;
  // The LOAD of a column leaves 5 cycles after its last request, in line end cycle 4
  localparam logic [3:0] LINE_RELEASE = 4'd5;
  // RL_MARK end stands at the pins 3 cycles after the last RL_WRITE
  localparam logic [3:0] RELOAD_MARK_END = 4'd2;

  // VOTE
  state_t state_q;
  state_t voted;
  state_t next;

  assign state = state_q;
  assign voted_state = voted;

  majority_voter #(
    .WIDTH(STATE_W)
  ) u_voter (
    .in_a (state_q),
    .in_b (peer_a),
    .in_c (peer_b),
    .voted(voted)
  );

  // STRIP GEOMETRY
  logic [8:0] width;
  logic [8:0] width_last;
  logic [8:0] tile_last;
  logic [4:0] line_last;
  logic       strip_line_last;

  assign width = configuration.tile_width + {6'd0, configuration.halo, 1'b0};
  assign width_last = width - 9'd1;
  assign tile_last = configuration.tile_width - 9'd1;

  always_comb begin
    if (configuration.lines == 6'd0) begin
      line_last = 5'd0;
    end else if (configuration.lines > 6'd32) begin
      line_last = 5'd31;
    end else begin
      line_last = 5'(configuration.lines - 6'd1);
    end
  end

  assign strip_line_last = voted.line == line_last;

  // CURRENT LAYER
  layer_t     layer;
  logic [2:0] in_groups;
  logic [2:0] lane_groups;
  logic [4:0] group_pairs;
  logic [7:0] blocks;
  logic [7:0] row_words;
  logic [7:0] tap_words;
  logic       in_half;

  assign layer = configuration.layer[voted.layer];
  assign in_half = voted.layer[0];

  // Lane groups of three channels: C_out of 4, 8, 12, 16 takes 2, 3, 4, 6
  function automatic logic [2:0] lane_group_last(logic [1:0] cout_groups);
    case (cout_groups)
      2'd0: return 3'd1;
      2'd1: return 3'd2;
      2'd2: return 3'd3;
      default: return 3'd5;
    endcase
  endfunction

  // Weight words per pixel, taken at setup from the layer select
  assign in_groups = {1'b0, layer.cin_groups} + 3'd1;
  assign lane_groups = lane_group_last(layer.cout_groups) + 3'd1;
  assign group_pairs = {2'd0, in_groups} * {2'd0, lane_groups};
  assign blocks = layer.k3 ? ({group_pairs, 3'd0} + {3'd0, group_pairs}) : {3'd0, group_pairs};

  // Tile offsets are taken modulo 256, since every issued address lies inside the tile
  always_comb begin
    case (voted.cin_groups)
      2'd0: row_words = width[7:0];
      2'd1: row_words = {width[6:0], 1'b0};
      2'd2: row_words = width[7:0] + {width[6:0], 1'b0};
      default: row_words = {width[5:0], 2'b00};
    endcase
  end

  assign tap_words = {5'd0, voted.cin_groups, 1'b0} + {6'd0, voted.cin_groups} + 8'd3;

  // WALK POSITION
  logic word_last;
  logic tap_last;
  logic group_end;
  logic pixel_end;
  logic column_last;
  logic layer_end;
  logic beat_first;
  logic beat_last;
  logic word_complete;
  logic pad;

  assign word_last = voted.word == voted.cin_groups;
  assign tap_last = !voted.k3 || ((voted.tap_row == 2'd2) && (voted.tap_col == 2'd2));
  assign group_end = word_last && tap_last;
  assign pixel_end = group_end && (voted.group == lane_group_last(voted.cout_groups));
  assign column_last = voted.column == width_last;
  assign layer_end = pixel_end && column_last && strip_line_last;
  assign beat_first = (voted.beat == 2'd0) && (voted.word == 2'd0)
                      && (!voted.k3 || ((voted.tap_row == 2'd0) && (voted.tap_col == 2'd0)));
  assign beat_last = (voted.beat == 2'd3) && group_end;
  // Every group but the first of four ends an output word
  assign word_complete = voted.group[1:0] != 2'd0;

  assign pad = voted.k3 && (((voted.tap_row == 2'd0) && (voted.line == 5'd0))
                            || ((voted.tap_row == 2'd2) && strip_line_last)
                            || ((voted.tap_col == 2'd0) && (voted.column == 9'd0))
                            || ((voted.tap_col == 2'd2) && column_last));

  // BOUNDARY CHECK
  logic any_flag;
  logic two_flagged;
  logic last_layer;

  assign any_flag = |st_flag;
  assign last_layer = voted.layer == configuration.last_layer;

  always_comb begin
    two_flagged = 1'b0;
    for (int part = 0; part < 4; part++) begin
      if ((st_flag[part][0] && st_flag[part][1]) || (st_flag[part][0] && st_flag[part][2])
          || (st_flag[part][1] && st_flag[part][2])) begin
        two_flagged = 1'b1;
      end
    end
  end

  // LINE CHOICE
  // Lines are loaded in order, so with both buffers full the lower line goes first
  logic       choose_buffer;
  logic [4:0] chosen_line;
  logic       line_bit;

  assign choose_buffer = (buffer_full == 2'b11) ? (buffer_line[1] < buffer_line[0]) : buffer_full[1];
  assign chosen_line = buffer_line[choose_buffer];
  assign line_bit = |(voted.line & (5'b10000 >> voted.counter[2:0]));

  // RELOAD PAIR
  logic [8:0] reload_next;
  logic       reload_pair;

  assign reload_next = {1'b0, voted.address} + 9'd1;
  assign reload_pair = reload_next < voted.write_count;

  // DRAIN POSITION
  logic [7:0] drain_start;
  logic [7:0] drain_skip;
  logic       drain_row_end;
  logic       drain_part_end;

  assign drain_start = {6'd0, configuration.halo} * ({6'd0, voted.cout_groups} + 8'd1);
  assign drain_skip = {drain_start[6:0], 1'b0};
  assign drain_row_end = (voted.word == voted.cout_groups) && (voted.column == tile_last);
  assign drain_part_end = drain_row_end && strip_line_last;

  // NEXT STATE
  logic write_now;
  logic load_now;
  logic fetch_now;
  logic drain_now;
  logic decide;

  assign write_now = voted.write_delay[5];
  assign load_now = voted.load_delay[4];
  // The request is a register of its own, so the weight macros see only a vote and no logic
  assign fetch_now = voted.fetch_request;
  assign drain_now = (voted.phase == PH_DRAIN) && drain_credit;
  assign decide = (voted.phase == PH_GAP) && (voted.counter == GAP_DECIDE);

  always_comb begin
    next = voted;

    // DELAY LINES
    next.write_delay = {voted.write_delay[4:0], (voted.phase == PH_BEATS) && beat_last && word_complete};
    next.fetch_delay = {voted.fetch_delay[1:0], fetch_now};
    next.fetch_request = (voted.phase == PH_SETUP_WEIGHTS)
                         || ((voted.phase == PH_BEATS) && (voted.beat == 2'd2) && !layer_end);
    next.load_delay = {voted.load_delay[3:0], (voted.phase == PH_LINE) && (voted.beat == 2'd3)};
    next.drain_pipe = {voted.drain_pipe[3:0], voted.part};
    next.uncorr_seen = st_uncorr;

    if (write_now) begin
      next.write_count = voted.write_count + 9'd1;
      next.write_word = (voted.write_word == voted.cout_groups) ? 2'd0 : voted.write_word + 2'd1;
    end

    if (load_now) begin
      next.load_address = voted.load_address + 9'd1;
    end

    if (fetch_now) begin
      if (voted.fetch_address == voted.fetch_last) begin
        next.fetch_address = layer.weight_base;
      end else begin
        next.fetch_address = voted.fetch_address + 9'd1;
      end
    end

    case (voted.phase)
      PH_IDLE: begin
        if (start) begin
          next.phase = PH_ARM;
        end
      end

      PH_ARM: begin
        next.phase = PH_WAIT_LINE;
      end

      // LOAD
      // With no line waiting and the capture ended, the window's last line was not stored, and the
      // strip runs on the lines that were
      PH_WAIT_LINE: begin
        if (|buffer_full) begin
          next.phase = PH_LINE_BASE;
          next.buffer = choose_buffer;
          next.line = chosen_line;
          next.load_address = 9'd0;
          next.counter = 4'd0;
        end else if (!capture_active) begin
          next.phase = PH_SETUP;
          next.layer = 3'd0;
        end
      end

      // The line's first tile word is line * width, built by shift and add from the top bit
      PH_LINE_BASE: begin
        next.counter = voted.counter + 4'd1;
        next.load_address = {voted.load_address[7:0], 1'b0} + (line_bit ? width : 9'd0);
        if (voted.counter == 4'd4) begin
          next.phase = PH_LINE;
          next.column = 9'd0;
          next.beat = 2'd0;
        end
      end

      PH_LINE: begin
        next.beat = voted.beat + 2'd1;
        if (voted.beat == 2'd3) begin
          next.column = voted.column + 9'd1;
          if (column_last) begin
            next.phase = PH_LINE_END;
            next.counter = 4'd0;
          end
        end
      end

      PH_LINE_END: begin
        next.counter = voted.counter + 4'd1;
        if (voted.counter == LINE_RELEASE) begin
          if (strip_line_last) begin
            next.phase = PH_SETUP;
            next.layer = 3'd0;
          end else begin
            next.phase = PH_WAIT_LINE;
          end
        end
      end

      // LAYERS
      PH_SETUP: begin
        next.phase = PH_SETUP_WEIGHTS;
        next.line = 5'd0;
        next.column = 9'd0;
        next.group = 3'd0;
        next.tap_row = 2'd0;
        next.tap_col = 2'd0;
        next.word = 2'd0;
        next.beat = 2'd0;
        next.write_count = 9'd0;
        next.write_word = 2'd0;
        next.k3 = layer.k3;
        next.cin_groups = layer.cin_groups;
        next.cout_groups = layer.cout_groups;
        next.fetch_last = {1'b0, blocks} - 9'd1;
      end

      // The shape registers are loaded by now, so the offsets need no layer select
      PH_SETUP_WEIGHTS: begin
        next.phase = PH_PROLOGUE;
        next.pixel_start = voted.k3 ? (8'd0 - row_words - {6'd0, voted.cin_groups} - 8'd1) : 8'd0;
        next.address = voted.k3 ? (8'd0 - row_words - {6'd0, voted.cin_groups} - 8'd1) : 8'd0;
        next.row_step = row_words - tap_words + 8'd1;
        next.fetch_address = layer.weight_base;
        next.fetch_last = voted.fetch_last + layer.weight_base;
      end

      PH_PROLOGUE: begin
        next.phase = PH_BEATS;
      end

      PH_BEATS: begin
        next.beat = voted.beat + 2'd1;
        if (voted.beat == 2'd3) begin
          if (!word_last) begin
            next.word = voted.word + 2'd1;
            next.address = voted.address + 8'd1;
          end else if (!tap_last) begin
            next.word = 2'd0;
            if (voted.tap_col != 2'd2) begin
              next.tap_col = voted.tap_col + 2'd1;
              next.address = voted.address + 8'd1;
            end else begin
              next.tap_col = 2'd0;
              next.tap_row = voted.tap_row + 2'd1;
              next.address = voted.address + voted.row_step;
            end
          end else if (!pixel_end) begin
            next.word = 2'd0;
            next.tap_row = 2'd0;
            next.tap_col = 2'd0;
            next.group = voted.group + 3'd1;
            next.address = voted.pixel_start;
          end else begin
            next.word = 2'd0;
            next.tap_row = 2'd0;
            next.tap_col = 2'd0;
            next.group = 3'd0;
            next.pixel_start = voted.pixel_start + {6'd0, voted.cin_groups} + 8'd1;
            next.address = voted.pixel_start + {6'd0, voted.cin_groups} + 8'd1;
            if (!column_last) begin
              next.column = voted.column + 9'd1;
            end else begin
              next.column = 9'd0;
              next.line = voted.line + 5'd1;
            end
            if (layer_end) begin
              next.phase = PH_GAP;
              next.counter = 4'd0;
            end
          end
        end
      end

      // BOUNDARY
      PH_GAP: begin
        next.counter = voted.counter + 4'd1;
        if (decide) begin
          next.counter = 4'd0;
          if (any_flag) begin
            next.phase = PH_RELOAD;
          end else if (!last_layer) begin
            next.phase = PH_SETUP;
            next.layer = voted.layer + 3'd1;
          end else begin
            next.phase = PH_DRAIN_SETUP;
          end
        end
      end

      // The first cycle marks the start, then each group of four cycles moves two words
      PH_RELOAD: begin
        if (voted.counter == 4'd0) begin
          next.counter = 4'd1;
          next.address = 8'd0;
          next.beat = 2'd0;
        end else begin
          next.beat = voted.beat + 2'd1;
          if (voted.beat == 2'd3) begin
            next.address = voted.address + 8'd2;
            if ((reload_next + 9'd1) >= voted.write_count) begin
              next.phase = PH_RELOAD_END;
              next.counter = 4'd0;
            end
          end
        end
      end

      PH_RELOAD_END: begin
        next.counter = voted.counter + 4'd1;
        if (voted.counter == RELOAD_MARK_END + 4'd1) begin
          if (!last_layer) begin
            next.phase = PH_SETUP;
            next.layer = voted.layer + 3'd1;
          end else begin
            next.phase = PH_DRAIN_SETUP;
          end
        end
      end

      // DRAIN
      PH_DRAIN_SETUP: begin
        next.phase = PH_DRAIN;
        next.part = 2'd0;
        next.line = 5'd0;
        next.column = 9'd0;
        next.word = 2'd0;
        next.address = drain_start;
      end

      PH_DRAIN: begin
        if (drain_credit) begin
          next.address = voted.address + 8'd1;
          if (voted.word != voted.cout_groups) begin
            next.word = voted.word + 2'd1;
          end else if (!drain_row_end) begin
            next.word = 2'd0;
            next.column = voted.column + 9'd1;
          end else if (!drain_part_end) begin
            next.word = 2'd0;
            next.column = 9'd0;
            next.line = voted.line + 5'd1;
            next.address = voted.address + drain_skip + 8'd1;
          end else begin
            next.word = 2'd0;
            next.column = 9'd0;
            next.line = 5'd0;
            next.part = voted.part + 2'd1;
            next.address = drain_start;
            if (voted.part == 2'd3) begin
              next.phase = PH_FINISH;
            end
          end
        end
      end

      // The stream counts drains in flight as well as stored words
      PH_FINISH: begin
        if (stream_empty) begin
          next.phase = PH_IDLE;
        end
      end
    endcase
  end

  // STATE REGISTER
  // Target 5 takes bit numbers 0 to 14 for state bits 128 to 142 and 15 for busy
  logic [STATE_W-1:0] inject_mask;
  logic [15:0]        high_mask;

  assign inject_mask = inject_valid ? (STATE_W'(1) << inject_bit) : '0;
  assign high_mask = (inject_high_valid && (inject_bit[6:4] == 3'd0)) ? (16'd1 << inject_bit[3:0]) : 16'd0;

  // The weight read request and address reach the weight macros' pins through votes alone. They
  // are cleared at a clock edge by the synchronized reset, so that no pin of a macro whose contents
  // survive the core reset moves when the reset arrives; the rest of the state clears at once.
  state_t state_next;
  // verilator lint_off UNUSEDSIGNAL
  state_t held_q;                               // its fetch fields are not read
  // verilator lint_on UNUSEDSIGNAL
  logic       fetch_request_q;
  logic [8:0] fetch_address_q;

  assign state_next = next ^ inject_mask ^ {high_mask[14:0], 128'd0};

  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      held_q <= '0;
      busy <= 1'b0;
    end else begin
      held_q <= state_next;
      busy <= (next.phase != PH_IDLE) ^ high_mask[15];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      fetch_request_q <= 1'b0;
      fetch_address_q <= 9'd0;
    end else begin
      fetch_request_q <= state_next.fetch_request;
      fetch_address_q <= state_next.fetch_address;
    end
  end

  always_comb begin
    state_q = held_q;
    state_q.fetch_request = fetch_request_q;
    state_q.fetch_address = fetch_address_q;
  end

  // COMMAND
  // Words 0, 1, 2 of a pixel start at byte 0, 1, 2 of the previous group's result, and word 3
  // at byte 0 again
  logic [1:0] write_pack;

  assign write_pack = (voted.write_word == 2'd3) ? 2'd0 : voted.write_word;

  always_comb begin
    command = '0;
    case (voted.phase)
      PH_BEATS: begin
        command.valid = 1'b1;
        command.first = beat_first;
        command.last = beat_last;
        command.sel = voted.beat;
        command.pad = pad;
        if ((voted.beat == 2'd0) && !pad) begin
          command.op = OP_READ;
          command.addr = {in_half, voted.address};
        end else if (write_now) begin
          command.op = OP_WRITE;
          command.addr = {!in_half, voted.write_count[7:0]};
          command.pack = write_pack;
        end
      end

      PH_GAP: begin
        if (write_now) begin
          command.op = OP_WRITE;
          command.addr = {!in_half, voted.write_count[7:0]};
          command.pack = write_pack;
        end
      end

      PH_RELOAD: begin
        if (voted.counter == 4'd0) begin
          command.op = OP_RL_MARK;
        end else begin
          case (voted.beat)
            2'd0: command.op = OP_RL_READ;
            2'd1: command.op = reload_pair ? OP_RL_READ : OP_NONE;
            2'd2: command.op = OP_RL_WRITE;
            default: command.op = reload_pair ? OP_RL_WRITE : OP_NONE;
          endcase
          command.addr = {!in_half, voted.address[7:1], voted.address[0] | voted.beat[0]};
        end
      end

      PH_RELOAD_END: begin
        if (voted.counter == RELOAD_MARK_END) begin
          command.op = OP_RL_MARK;
          command.sel = 2'd1;
        end
      end

      PH_DRAIN: begin
        if (drain_credit) begin
          command.op = OP_DRAIN;
          command.addr = {!in_half, voted.address};
        end
      end

      default: begin
        if (load_now) begin
          command.op = OP_LOAD;
          command.addr = voted.load_address;
        end
      end
    endcase
  end

  // OUTPUTS
  logic line_done;

  assign capture_arm = voted.phase == PH_ARM;
  assign line_done = (voted.phase == PH_LINE_END) && (voted.counter == LINE_RELEASE);
  // Both buffers are freed at the start, so a line left from an earlier capture is never loaded
  assign buffer_release[0] = (voted.phase == PH_ARM) || (line_done && !voted.buffer);
  assign buffer_release[1] = (voted.phase == PH_ARM) || (line_done && voted.buffer);

  assign loader_valid = voted.phase == PH_LINE;
  assign loader_buffer = voted.buffer;
  assign loader_part = voted.beat;
  assign loader_column = voted.column;

  assign weight_read = fetch_now;
  assign weight_address = voted.fetch_address;
  assign weight_pending = voted.fetch_delay[0];

  assign weight_valid = voted.fetch_delay[2];
  assign load_valid = load_now;
  assign shift = layer.shift;
  assign relu = layer.relu;

  assign drain_select = voted.drain_pipe[4];
  assign drain_issue = drain_now;
  assign drain_last = drain_now && drain_part_end && (voted.part == 2'd3);

  assign uncorrectable = (decide && any_flag && two_flagged) || (|(st_uncorr & ~voted.uncorr_seen));
  assign reloaded = (voted.phase == PH_RELOAD) && (voted.counter == 4'd0);

endmodule
