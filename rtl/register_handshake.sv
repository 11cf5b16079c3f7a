// Core side of the register port handshake, giving one register access per request.
module register_handshake (
  input  logic        clk,
  input  logic        rst_n,                // core_rst_n_major

  input  logic        request,              // from the fabric side, not yet synchronized
  input  logic        request_write,
  input  logic [9:0]  request_address,
  input  logic [31:0] request_wdata,
  output logic        acknowledge,
  output logic        acknowledge_error,
  output logic [31:0] acknowledge_rdata,

  output logic        access_valid,
  output logic        access_write,
  output logic [9:0]  access_address,
  output logic [31:0] access_wdata,
  input  logic        response_valid,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  logic request_sync;
  logic active_q;

  sync_2ff #(.WIDTH(1)) u_request_sync (
    .clk  (clk),
    .rst_n(rst_n),
    .d    (request),
    .q    (request_sync)
  );

  // ACCESS
  // The request fields are captured when the synchronized request is first seen. The fabric side
  // holds them from the edge that raised the request, so they have settled by then.
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      active_q <= 1'b0;
      access_valid <= 1'b0;
      access_write <= 1'b0;
      access_address <= '0;
      access_wdata <= '0;
    end else begin
      access_valid <= request_sync & ~active_q;
      if (request_sync && !active_q) begin
        active_q <= 1'b1;
        access_write <= request_write;
        access_address <= request_address;
        access_wdata <= request_wdata;
      end else if (!request_sync && acknowledge) begin
        active_q <= 1'b0;
      end
    end
  end

  // ACKNOWLEDGE
  always_ff @(posedge clk or negedge rst_n) begin
    if (!rst_n) begin
      acknowledge <= 1'b0;
    end else begin
      if (response_valid) begin
        acknowledge <= 1'b1;
      end else if (!request_sync) begin
        acknowledge <= 1'b0;
      end
    end
  end

  // The response fields have no reset. A core reset must not clear them while the fabric side takes
  // them behind an acknowledge that was already on its way.
  always_ff @(posedge clk) begin
    if (response_valid) begin
      acknowledge_error <= response_error;
      acknowledge_rdata <= response_rdata;
    end
  end

endmodule
