// Reset synchronizers of the three clock domains and the levels that cross between them.
module reset_control (
  input  logic       core_clk,
  input  logic       cam_pclk,
  input  logic       hclk,
  input  logic       core_rst_n,
  input  logic       cam_rst_n,
  input  logic       hresetn,
  input  logic       test_mode,
  input  logic [2:0] inject_reset_low,     // one cycle per set

  output logic [2:0] core_rst_n_set,
  output logic       core_rst_n_major,
  output logic       pix_rst_n,
  output logic       camera_reset_core,
  output logic       fab_rst_n,
  output logic       core_reset_fab
);

  logic pix_source_n;
  logic alive_rst_n;
  logic core_alive_q;
  logic camera_reset_raw;
  logic core_alive_fab;

  // CORE SETS
  for (genvar set = 0; set < 3; set++) begin : g_core
    reset_sync u_core_sync (
      .clk      (core_clk),
      .rst_n    (core_rst_n),
      .test_mode(test_mode),
      .force_low(inject_reset_low[set]),
      .rst_n_out(core_rst_n_set[set])
    );
  end

  // Every product term is kept, so one set dropping alone cannot glitch the majority
  assign core_rst_n_major = (core_rst_n_set[0] & core_rst_n_set[1])
                          | (core_rst_n_set[0] & core_rst_n_set[2])
                          | (core_rst_n_set[1] & core_rst_n_set[2]);

  // PIXEL DOMAIN
  // The core reset clears the pixel domain at once, since it also clears every core register that
  // reads the pixel FIFO, and this works with the camera clock stopped.
  assign pix_source_n = cam_rst_n & core_rst_n;

  reset_sync u_pix_sync (
    .clk      (cam_pclk),
    .rst_n    (pix_source_n),
    .test_mode(test_mode),
    .force_low(1'b0),
    .rst_n_out(pix_rst_n)
  );

  // CAMERA RESET SEEN IN CORE
  // The camera reset reaches the core only as this level. The core side of the pixel FIFO and the
  // line writer act on it at a core clock edge, because they run on while the camera is in reset.
  assign camera_reset_raw = ~cam_rst_n;

  sync_2ff #(.WIDTH(1)) u_camera_reset_sync (
    .clk  (core_clk),
    .rst_n(core_rst_n_major),
    .d    (camera_reset_raw),
    .q    (camera_reset_core)
  );

  // FABRIC
  reset_sync u_fab_sync (
    .clk      (hclk),
    .rst_n    (hresetn),
    .test_mode(test_mode),
    .force_low(1'b0),
    .rst_n_out(fab_rst_n)
  );

  // CORE READY FOR THE REGISTER PORT
  // The level is taken from a core register and synchronized as data, because the register port
  // samples it every cycle and must not see an asynchronous edge.
  // Only a core reset takes the core out of service. After hresetn alone the request of a new
  // transfer is a held level, which the core side of the handshake sees once it leaves reset.
  assign alive_rst_n = core_rst_n_major;

  always_ff @(posedge core_clk or negedge alive_rst_n) begin
    if (!alive_rst_n) begin
      core_alive_q <= 1'b0;
    end else begin
      core_alive_q <= 1'b1;
    end
  end

  // The synchronizer has no reset, so that the register port never sees an asynchronous edge. A
  // core reset reaches the port as data within two fabric cycles, and hresetn alone leaves it set.
  sync_2ff #(.WIDTH(1)) u_core_alive_sync (
    .clk  (hclk),
    .rst_n(1'b1),
    .d    (core_alive_q),
    .q    (core_alive_fab)
  );

  assign core_reset_fab = ~core_alive_fab;

endmodule
