// Bit-exact reference model of the convolution engine, as seen at its ports.
package conv_model_pkg;

  localparam int PARTS = 4;
  localparam int LANES = conv_pkg::LANES;          // lanes a copy, the design's own value
  localparam int LANE_SLOTS = LANES * ((16 + LANES - 1) / LANES);   // channels of the widest layer's lane groups
  localparam int MAX_LAYERS = 8;
  localparam int MAX_LINES = 32;
  localparam int LINE_PIXELS = 1536;
  localparam int TILE_WORDS = 512;
  localparam int HALF_WORDS = 256;
  localparam int WEIGHT_WORDS = 512;
  localparam int WRAP_FREE_LIMIT = 4095;
  localparam int ACC_MAX = (1 << 19) - 1;
  localparam int ACC_MIN = -(1 << 19);

  // REGISTER OFFSETS
  localparam bit [31:0] REG_ID = 32'h000;
  localparam bit [31:0] REG_CTRL = 32'h004;
  localparam bit [31:0] REG_STATUS = 32'h008;
  localparam bit [31:0] REG_IRQ_EN = 32'h00C;
  localparam bit [31:0] REG_CAPTURE = 32'h010;
  localparam bit [31:0] REG_TILE = 32'h014;
  localparam bit [31:0] REG_PROGRAM = 32'h018;
  localparam bit [31:0] REG_DROPPED = 32'h020;
  localparam bit [31:0] REG_SEC_COUNT = 32'h024;
  localparam bit [31:0] REG_TOP_LOG = 32'h028;
  localparam bit [31:0] REG_LAYER = 32'h040;
  localparam bit [31:0] REG_WADDR = 32'h080;
  localparam bit [31:0] REG_WDATA = 32'h084;
  localparam bit [31:0] REG_INJ_COPY = 32'h0A0;
  localparam bit [31:0] REG_INJ_STORE = 32'h0A4;
  localparam bit [31:0] REG_INJ_TOP = 32'h0A8;
  localparam bit [31:0] REG_LOG = 32'h100;

  localparam bit [31:0] ID_VALUE = 32'h5743_4E03;

  // STATUS BITS
  localparam int ST_BUSY = 0;
  localparam int ST_DONE = 1;
  localparam int ST_UNCORR = 2;
  localparam int ST_WRAP = 3;
  localparam int ST_LB_SEC = 4;
  localparam int ST_LB_DED = 5;
  localparam int ST_WS_SEC = 6;
  localparam int ST_WS_DED = 7;
  localparam int ST_RELOADED = 8;
  localparam int ST_PARITY = 9;
  localparam int ST_OVERRUN = 10;
  localparam int ST_TOP_LOG = 11;

  function automatic bit [3:0] byte_parity(bit [31:0] word);
    for (int b = 0; b < 4; b++)
      byte_parity[b] = ^word[8*b +: 8];
  endfunction

  function automatic int wrap20(longint value);
    bit [19:0] low;
    bit signed [19:0] signed_low;
    low = value[19:0];
    signed_low = low;
    return signed_low;
  endfunction

  function automatic int requantize(int acc, int shift, bit relu);
    longint v;
    if (shift == 0)
      v = acc;
    else
      v = (longint'(acc) + (longint'(1) << (shift - 1))) >>> shift;
    if (v > 127)
      v = 127;
    if (v < -128)
      v = -128;
    if (relu && v < 0)
      v = 0;
    return int'(v);
  endfunction

  class conv_model;

    // STRIP GEOMETRY AND PROGRAM
    int first_line;
    int lines;                                   // CAPTURE.S as written, 0 counts as 1
    int x0;
    int tile_width;
    int halo;
    int layer_count;
    bit k3[MAX_LAYERS];
    int cin[MAX_LAYERS];
    int cout[MAX_LAYERS];
    int shift[MAX_LAYERS];
    bit relu[MAX_LAYERS];
    int weight_base[MAX_LAYERS];
    bit [127:0] weights[WEIGHT_WORDS];

    // CAPTURED LINES, LINE 0 IS first_line
    bit [7:0] pixels[MAX_LINES][LINE_PIXELS];
    int line_length[MAX_LINES];

    // ACTIVATION MEMORY OF ONE COPY PER PARTITION
    bit [31:0] tile[PARTS][TILE_WORDS];

    // RESULTS
    bit [31:0] words[$];
    bit wrap;
    int acc_peak[MAX_LAYERS];                    // largest final sum magnitude, for choosing shifts

    function new();
      first_line = 0;
      lines = 1;
      x0 = 0;
      tile_width = 1;
      halo = 0;
      layer_count = 1;
      for (int i = 0; i < MAX_LAYERS; i++) begin
        k3[i] = 0;
        cin[i] = 4;
        cout[i] = 4;
        shift[i] = 0;
        relu[i] = 0;
        weight_base[i] = 0;
      end
      foreach (weights[a])
        weights[a] = '0;
      foreach (line_length[y])
        line_length[y] = 0;
      foreach (acc_peak[i])
        acc_peak[i] = 0;
      wrap = 0;
    endfunction

    // GEOMETRY
    function int strip_height();
      return (lines == 0) ? 1 : lines;
    endfunction

    function int tile_span();
      return tile_width + 2 * halo;
    endfunction

    function int taps(int layer);
      return k3[layer] ? 9 : 1;
    endfunction

    function int lane_groups(int layer);
      return (cout[layer] + LANES - 1) / LANES;
    endfunction

    function int weight_words(int layer);
      return lane_groups(layer) * taps(layer) * (cin[layer] / 4);
    endfunction

    function int pixel_count();
      return tile_span() * strip_height();
    endfunction

    function longint layer_beats(int layer);
      return longint'(pixel_count()) * lane_groups(layer) * taps(layer) * cin[layer];
    endfunction

    // Idle lanes do no useful work and are not counted
    function longint layer_macs(int layer);
      return longint'(PARTS) * pixel_count() * cout[layer] * taps(layer) * cin[layer];
    endfunction

    function int result_words();
      return PARTS * strip_height() * tile_width * (cout[layer_count - 1] / 4);
    endfunction

    function int tile_column(int part, int x);
      return x0 + part * tile_width - halo + x;
    endfunction

    // WEIGHT STORE LAYOUT
    // Beat i of a word takes bytes LANES*i up, lane l byte LANES*i + l. An address past the last word
    // wraps onto word 0, as the 9-bit address does.
    function int weight_address(int layer, int o, int t, int c);
      return (weight_base[layer] + ((o / LANES) * taps(layer) + t) * (cin[layer] / 4) + c / 4) % WEIGHT_WORDS;
    endfunction

    function int weight_byte(int o, int c);
      return LANES * (c % 4) + o % LANES;
    endfunction

    function int weight_value(int layer, int o, int t, int c);
      byte value;
      value = weights[weight_address(layer, o, t, c)][8*weight_byte(o, c) +: 8];
      return value;
    endfunction

    function void set_weight(int layer, int o, int t, int c, int value);
      weights[weight_address(layer, o, t, c)][8*weight_byte(o, c) +: 8] = value[7:0];
    endfunction

    // Every byte of the layer's words, idle lanes and unused bytes included
    function void clear_weights(int layer);
      for (int k = 0; k < weight_words(layer); k++)
        weights[(weight_base[layer] + k) % WEIGHT_WORDS] = '0;
    endfunction

    // The first nonzero byte that the layer reads for an idle lane
    function string idle_lane_byte(int layer);
      for (int o = cout[layer]; o < LANES * lane_groups(layer); o++)
        for (int t = 0; t < taps(layer); t++)
          for (int c = 0; c < cin[layer]; c++)
            if (weight_value(layer, o, t, c) != 0)
              return $sformatf("layer %0d reads nonzero byte %0d of word %0d for idle channel %0d", layer,
                               weight_byte(o, c), weight_address(layer, o, t, c), o);
      return "";
    endfunction

    function int magnitude_sum(int layer, int o);
      int sum = 0;
      for (int t = 0; t < taps(layer); t++)
        for (int c = 0; c < cin[layer]; c++) begin
          int w = weight_value(layer, o, t, c);
          sum += (w < 0) ? -w : w;
        end
      return sum;
    endfunction

    // READS OF ONE STORED WORD
    // Every column of every partition that lies inside the line reads its line buffer word once
    function int line_word_reads(int y, int word);
      int count = 0;
      for (int q = 0; q < PARTS; q++)
        for (int x = 0; x < tile_span(); x++) begin
          int column = tile_column(q, x);
          if (column >= 0 && column < line_length[y] && column < LINE_PIXELS && column / 3 == word)
            count++;
        end
      return count;
    endfunction

    // A layer reads each of its weight words once for every pixel of the tile
    function int weight_word_reads(int address);
      int count = 0;
      for (int i = 0; i < layer_count; i++)
        if (address >= weight_base[i] && address < weight_base[i] + weight_words(i))
          count += pixel_count();
      return count;
    endfunction

    // PROGRAM RULES
    function string check();
      int span = tile_span();
      int height = strip_height();
      if (tile_width < 1 || tile_width > 256)
        return $sformatf("Wt %0d outside 1 to 256", tile_width);
      if (halo < 0 || halo > 3)
        return $sformatf("halo %0d outside 0 to 3", halo);
      if (lines > MAX_LINES)
        return $sformatf("S %0d over 32", lines);
      if (first_line < 0 || first_line > 2047 || x0 < 0 || x0 > 2047)
        return "first_line or x0 outside its field";
      if (layer_count < 1 || layer_count > MAX_LAYERS)
        return $sformatf("%0d layers", layer_count);
      if (cin[0] != 4)
        return "first layer has C_in other than 4";
      if (span * height > HALF_WORDS)
        return $sformatf("loaded tile of %0d words over 256", span * height);
      for (int i = 0; i < layer_count; i++) begin
        if (cin[i] % 4 != 0 || cin[i] < 4 || cin[i] > 16 || cout[i] % 4 != 0 || cout[i] < 4 || cout[i] > 16)
          return $sformatf("layer %0d channel counts %0d and %0d", i, cin[i], cout[i]);
        if (i > 0 && cin[i] != cout[i-1])
          return $sformatf("layer %0d C_in %0d after C_out %0d", i, cin[i], cout[i-1]);
        if (span * height * cout[i] / 4 > HALF_WORDS)
          return $sformatf("layer %0d output tile of %0d words over 256", i, span * height * cout[i] / 4);
        if (shift[i] < 0 || shift[i] > 15)
          return $sformatf("layer %0d shift %0d", i, shift[i]);
        if (weight_base[i] < 0 || weight_base[i] + weight_words(i) > WEIGHT_WORDS)
          return $sformatf("layer %0d weights end at word %0d, past %0d", i, weight_base[i] + weight_words(i) - 1,
                           WEIGHT_WORDS - 1);
        if (idle_lane_byte(i) != "")
          return idle_lane_byte(i);
        for (int o = 0; o < cout[i]; o++) begin
          int sum = magnitude_sum(i, o);
          if (sum > WRAP_FREE_LIMIT)
            return $sformatf("layer %0d channel %0d weight magnitudes sum to %0d", i, o, sum);
        end
      end
      return "";
    endfunction

    // REGISTER IMAGES
    function bit [31:0] capture_value();
      bit [31:0] value = '0;
      value[10:0] = first_line[10:0];
      value[21:16] = lines[5:0];
      return value;
    endfunction

    function bit [31:0] tile_value();
      bit [31:0] value = '0;
      value[10:0] = x0[10:0];
      value[24:16] = tile_width[8:0];
      value[29:28] = halo[1:0];
      return value;
    endfunction

    function bit [31:0] program_value();
      bit [31:0] value = '0;
      value[2:0] = 3'(layer_count - 1);
      return value;
    endfunction

    function bit [31:0] layer_value(int layer);
      bit [31:0] value = '0;
      value[0] = k3[layer];
      value[2:1] = 2'(cin[layer] / 4 - 1);
      value[4:3] = 2'(cout[layer] / 4 - 1);
      value[8:5] = shift[layer][3:0];
      value[9] = relu[layer];
      value[24:16] = weight_base[layer][8:0];
      return value;
    endfunction

    // TILE LOAD
    function void load();
      int span = tile_span();
      for (int q = 0; q < PARTS; q++)
        for (int y = 0; y < strip_height(); y++)
          for (int x = 0; x < span; x++) begin
            int column = tile_column(q, x);
            bit [31:0] word = '0;
            if (column >= 0 && column < line_length[y] && column < LINE_PIXELS)
              word[7:0] = pixels[y][column] ^ 8'h80;
            tile[q][y * span + x] = word;
          end
    endfunction

    // ONE LAYER, IN THE ENGINE'S WALK ORDER
    // Idle lanes run too, so that a nonzero weight there sets the wrap flag as it would in the engine, but
    // their results go nowhere.
    function void run_layer(int layer);
      int span = tile_span();
      int height = strip_height();
      int groups = lane_groups(layer);
      int groups_in = cin[layer] / 4;
      int groups_out = cout[layer] / 4;
      int source = (layer % 2) * HALF_WORDS;
      int target = ((layer + 1) % 2) * HALF_WORDS;
      int table_w[LANE_SLOTS][9][16];
      acc_peak[layer] = 0;

      for (int o = 0; o < LANES * groups; o++)
        for (int t = 0; t < taps(layer); t++)
          for (int c = 0; c < cin[layer]; c++)
            table_w[o][t][c] = weight_value(layer, o, t, c);

      for (int q = 0; q < PARTS; q++)
        for (int y = 0; y < height; y++)
          for (int x = 0; x < span; x++) begin
            bit [7:0] result[LANE_SLOTS];
            for (int g = 0; g < groups; g++) begin
              int acc[LANES];
              for (int l = 0; l < LANES; l++)
                acc[l] = 0;
              for (int t = 0; t < taps(layer); t++) begin
                int dy = k3[layer] ? t / 3 - 1 : 0;
                int dx = k3[layer] ? t % 3 - 1 : 0;
                int ty = y + dy;
                int tx = x + dx;
                bit in_tile = ty >= 0 && ty < height && tx >= 0 && tx < span;
                for (int j = 0; j < groups_in; j++) begin
                  bit [31:0] word = in_tile ? tile[q][source + (ty * span + tx) * groups_in + j] : '0;
                  for (int i = 0; i < 4; i++) begin
                    byte activation = word[8*i +: 8];
                    for (int l = 0; l < LANES; l++) begin
                      longint sum = longint'(acc[l]) + table_w[LANES*g + l][t][4*j + i] * activation;
                      if (sum > ACC_MAX || sum < ACC_MIN)
                        wrap = 1;
                      acc[l] = wrap20(sum);
                    end
                  end
                end
              end
              for (int l = 0; l < LANES && LANES * g + l < cout[layer]; l++) begin
                int v = requantize(acc[l], shift[layer], relu[layer]);
                int magnitude = (acc[l] < 0) ? -acc[l] : acc[l];
                if (magnitude > acc_peak[layer])
                  acc_peak[layer] = magnitude;
                result[LANES*g + l] = v[7:0];
              end
            end
            for (int j = 0; j < groups_out; j++)
              tile[q][target + (y * span + x) * groups_out + j] = {result[4*j+3], result[4*j+2], result[4*j+1],
                                                                   result[4*j]};
          end
    endfunction

    // RESULT STREAM ORDER
    function void drain();
      int span = tile_span();
      int last = layer_count - 1;
      int groups_out = cout[last] / 4;
      int half = (layer_count % 2) * HALF_WORDS;
      words.delete();
      for (int q = 0; q < PARTS; q++)
        for (int y = 0; y < strip_height(); y++)
          for (int x = halo; x < halo + tile_width; x++)
            for (int j = 0; j < groups_out; j++)
              words.push_back(tile[q][half + (y * span + x) * groups_out + j]);
    endfunction

    function void run_layers(int count);
      wrap = 0;
      load();
      for (int i = 0; i < count; i++)
        run_layer(i);
    endfunction

    function void run();
      run_layers(layer_count);
      drain();
    endfunction

  endclass

endpackage
