// Decode of the single register port for the gate patch, once for all three sets.
module eco1_port_decode (
  input  logic             access_valid,
  input  logic             access_write,
  input  logic [9:0]       access_address,
  input  logic [13:0]      access_wdata,

  output logic             top_write,          // INJ_TOP written
  output logic [2:0]       hold_value,         // per set: the write holds its upset
  output logic [2:0]       high_start,         // per set: target 5 starts
  output logic             enable_set,         // IRQ_EN written with bit 5 set
  output logic             enable_clear,       // IRQ_EN written with bit 5 clear
  output logic             read_id,
  output logic             read_status,
  output logic             read_irq_enable,
  output logic             read_top_log
);

  localparam logic [9:0] ADDR_ID = 10'h000;
  localparam logic [9:0] ADDR_STATUS = 10'h002;
  localparam logic [9:0] ADDR_IRQ_EN = 10'h003;
  localparam logic [9:0] ADDR_TOP_LOG = 10'h00a;
  localparam logic [9:0] ADDR_INJ_TOP = 10'h02a;

  logic read;
  logic irq_enable_write;

  // INJ_TOP and IRQ_EN are always accepted, so no refusal term is needed here.
  assign top_write = access_valid & access_write & (access_address == ADDR_INJ_TOP);
  assign irq_enable_write = access_valid & access_write & (access_address == ADDR_IRQ_EN);
  assign read = access_valid & ~access_write;

  for (genvar set = 0; set < 3; set++) begin : g_set
    logic chosen;

    assign chosen = access_wdata[0] & (access_wdata[2:1] == 2'(set));
    assign hold_value[set] = chosen & access_wdata[13];
    assign high_start[set] = top_write & chosen & access_wdata[12] & (access_wdata[4:3] == 2'b01);
  end

  assign enable_set = irq_enable_write & access_wdata[5];
  assign enable_clear = irq_enable_write & ~access_wdata[5];

  assign read_id = read & (access_address == ADDR_ID);
  assign read_status = read & (access_address == ADDR_STATUS);
  assign read_irq_enable = read & (access_address == ADDR_IRQ_EN);
  assign read_top_log = read & (access_address == ADDR_TOP_LOG);

endmodule
