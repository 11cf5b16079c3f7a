// Sizes, command codes and configuration types of the convolution engine.
package conv_pkg;

  // MAC lanes per copy
  localparam int LANES = 3;

  localparam int COPIES = 3;
  localparam int PARTS = 4;
  localparam int ACC_W = 20;
  localparam int ADDR_W = 9;
  localparam int WORD_W = 32;
  localparam int WGT_W = 128;
  localparam int MAX_LAYERS = 8;

  // PORT OPERATIONS
  localparam logic [2:0] OP_NONE = 3'd0;
  localparam logic [2:0] OP_READ = 3'd1;
  localparam logic [2:0] OP_WRITE = 3'd2;
  localparam logic [2:0] OP_LOAD = 3'd3;
  localparam logic [2:0] OP_DRAIN = 3'd4;
  localparam logic [2:0] OP_RL_READ = 3'd5;
  localparam logic [2:0] OP_RL_WRITE = 3'd6;
  localparam logic [2:0] OP_RL_MARK = 3'd7;

  // Command to one copy, as it stands at the partition pins
  typedef struct packed {
    logic [1:0] pack;         // first byte of a WRITE word, from the previous result up
    logic valid;
    logic first;
    logic last;
    logic [1:0] sel;
    logic pad;
    logic [2:0] op;
    logic [ADDR_W-1:0] addr;
  } cmd_t;

  localparam int CMD_W = $bits(cmd_t);

  // Layer descriptor, as in the LAYER registers
  typedef struct packed {
    logic k3;
    logic [1:0] cin_groups;
    logic [1:0] cout_groups;
    logic [3:0] shift;
    logic relu;
    logic [ADDR_W-1:0] weight_base;
  } layer_t;

  // One copy of the configuration
  typedef struct packed {
    logic [10:0] first_line;
    logic [5:0] lines;
    logic [10:0] x0;
    logic [8:0] tile_width;
    logic [1:0] halo;
    logic [2:0] last_layer;
    logic [4:0] irq_enable;
    layer_t [MAX_LAYERS-1:0] layer;
  } config_t;

  // Injection request to the copies of one set
  typedef struct packed {
    logic [1:0] pack;         // first byte of a WRITE word, from the previous result up
    logic valid;
    logic [1:0] part;
    logic [1:0] copy;
    logic sram;
    logic [3:0] group;
    logic [6:0] bit_index;
  } inject_t;

endpackage
