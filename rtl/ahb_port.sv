// AHB-Lite slave of the register port, and the fabric side of its handshake into the core domain.
module ahb_port (
  input  logic        hclk,
  input  logic        rst_n,                // hresetn from the port, not synchronized

  input  logic        hsel,
  /* verilator lint_off UNUSEDSIGNAL */
  input  logic [31:0] haddr,            // word index in 11:2
  input  logic [1:0]  htrans,           // bit 0 only tells SEQ from NONSEQ
  /* verilator lint_on UNUSEDSIGNAL */
  input  logic        hwrite,
  input  logic [2:0]  hsize,
  input  logic [31:0] hwdata,
  input  logic        hready,
  output logic        hreadyout,
  output logic        hresp,
  output logic [31:0] hrdata,

  input  logic        core_reset_fab,

  output logic        request,
  output logic        request_write,
  output logic [9:0]  request_address,
  output logic [31:0] request_wdata,
  input  logic        acknowledge,          // from the core side, not yet synchronized
  input  logic        acknowledge_error,
  input  logic [31:0] acknowledge_rdata
);

  typedef enum logic [2:0] {
    IDLE,
    DATA,
    CROSS,
    ERROR_FIRST,
    ERROR_LAST
  } state_t;

  state_t state_q;
  logic acknowledge_sync;
  logic transfer;
  logic refused;

  // ADDRESS PHASE
  // hburst and hprot are not decoded, and the address bits above 11 are ignored
  assign transfer = hsel & hready & htrans[1];
  assign refused = core_reset_fab | (hsize != 3'd2) | (haddr[1:0] != 2'd0);

  sync_2ff #(.WIDTH(1)) u_acknowledge_sync (
    .clk  (hclk),
    .rst_n(rst_n),
    .d    (acknowledge),
    .q    (acknowledge_sync)
  );

  // TRANSFER STATE
  // These registers take hresetn straight from the port, so that a transfer in the first cycle after
  // the bus reset is answered. The master drives IDLE during reset, so every register here already
  // holds its reset value when hresetn rises, and a release close to a clock edge changes nothing.
  always_ff @(posedge hclk or negedge rst_n) begin
    if (!rst_n) begin
      state_q <= IDLE;
      request <= 1'b0;
      hrdata <= '0;
    end else begin
      case (state_q)
        // waits here until the last handshake has finished
        DATA: begin
          if (core_reset_fab) begin
            state_q <= ERROR_FIRST;
          end else if (!acknowledge_sync) begin
            state_q <= CROSS;
            request <= 1'b1;
          end
        end
        CROSS: begin
          if (core_reset_fab) begin
            state_q <= ERROR_FIRST;
            request <= 1'b0;
          end else if (acknowledge_sync) begin
            state_q <= acknowledge_error ? ERROR_FIRST : IDLE;
            request <= 1'b0;
            hrdata <= acknowledge_rdata;
          end
        end
        ERROR_FIRST: begin
          state_q <= ERROR_LAST;
        end
        default: begin
          if (transfer) begin
            state_q <= refused ? ERROR_FIRST : DATA;
          end else begin
            state_q <= IDLE;
          end
        end
      endcase
    end
  end

  // REQUEST FIELDS
  // No reset: hresetn may fall while the core side takes the fields of a request it has already
  // seen, and they must then still hold that access.
  always_ff @(posedge hclk) begin
    if ((state_q == IDLE || state_q == ERROR_LAST) && transfer) begin
      request_write <= hwrite;
      request_address <= haddr[11:2];
    end
    if (state_q == DATA && !core_reset_fab && !acknowledge_sync) begin
      request_wdata <= hwdata;
    end
  end

  // RESPONSE
  assign hreadyout = (state_q == IDLE) | (state_q == ERROR_LAST);
  assign hresp = (state_q == ERROR_FIRST) | (state_q == ERROR_LAST);

endmodule
