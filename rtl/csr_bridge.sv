// Register port bridge: the reg_clk side of the request and acknowledge handshake.
module csr_bridge (
  input  logic         reg_clk,
  input  logic         reg_rst_n,
  input  logic         core_clk,
  input  logic         core_rst_n,
  input  logic         test_mode,

  // REGISTER PORT
  input  logic         csr_req,
  input  logic         csr_write,
  input  logic [15:0]  csr_addr,
  input  logic [31:0]  csr_wdata,
  output logic         csr_ack,
  output logic [31:0]  csr_rdata,

  // CORE SIDE
  output logic         core_request,
  output logic         core_write,
  output logic [15:0]  core_address,
  output logic [31:0]  core_write_data,
  input  logic         core_acknowledge,
  input  logic [31:0]  core_read_data
);

  logic reg_reset_n;
  logic core_reset_n;       // core reset seen in reg_clk
  logic reset_n;
  logic request;
  logic acknowledge;

  // RESETS
  // A core reset also clears this side, so that csr_ack stays low while the
  // registers are in reset and an access caught by it is made again after.
  reset_sync u_reg_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (reg_rst_n),
    .test_mode (test_mode),
    .rst_out_n (reg_reset_n)
  );

  reset_sync u_core_reset_sync (
    .clk       (reg_clk),
    .rst_in_n  (core_rst_n),
    .test_mode (test_mode),
    .rst_out_n (core_reset_n)
  );

  assign reset_n = reg_reset_n & core_reset_n;

  // REQUEST
  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      request <= 1'b0;
    else
      request <= csr_req;
  end

  // Address and data are taken with the request and cross to core_clk held
  // by the handshake.
  always_ff @(posedge reg_clk) begin
    if (csr_req && !request) begin
      core_write      <= csr_write;
      core_address    <= csr_addr;
      core_write_data <= csr_wdata;
    end
  end

  cdc_sync #(
    .WIDTH (1)
  ) u_request_sync (
    .clk (core_clk),
    .d   (request),
    .q   (core_request)
  );

  // ACKNOWLEDGE
  // csr_ack rises only for a request and falls only once the core side has
  // dropped its acknowledge, so a new access never sees the old one's.
  cdc_sync #(
    .WIDTH (1)
  ) u_acknowledge_sync (
    .clk (reg_clk),
    .d   (core_acknowledge),
    .q   (acknowledge)
  );

  always_ff @(posedge reg_clk) begin
    if (!reset_n)
      csr_ack <= 1'b0;
    else
      csr_ack <= acknowledge & (request | csr_ack);
  end

  always_ff @(posedge reg_clk) begin
    if (acknowledge && !csr_ack)
      csr_rdata <= core_read_data;
  end

endmodule
