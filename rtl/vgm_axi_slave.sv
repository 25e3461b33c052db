// ----------------------------------------------------------------------------
// vgm_axi_slave.sv: AXI4-Lite slave and request handover
// ----------------------------------------------------------------------------
module vgm_axi_slave (
  input  logic        clk,
  input  logic        rst_n,
  input  logic        scan_en,

  // AXI4-Lite
  input  logic [16:0] s_axi_awaddr,
  input  logic        s_axi_awvalid,
  output logic        s_axi_awready,
  input  logic [31:0] s_axi_wdata,
  input  logic [3:0]  s_axi_wstrb,
  input  logic        s_axi_wvalid,
  output logic        s_axi_wready,
  output logic [1:0]  s_axi_bresp,
  output logic        s_axi_bvalid,
  input  logic        s_axi_bready,
  input  logic [16:0] s_axi_araddr,
  input  logic        s_axi_arvalid,
  output logic        s_axi_arready,
  output logic [31:0] s_axi_rdata,
  output logic [1:0]  s_axi_rresp,
  output logic        s_axi_rvalid,
  input  logic        s_axi_rready,

  // handover to the core domain
  input  logic        core_rst_n,
  output logic        request,
  output logic        request_write,
  output logic [14:0] request_address,
  output logic [31:0] request_wdata,
  output logic [3:0]  request_wstrb,
  input  logic        response_busy,
  input  logic        response_done,
  input  logic        response_error,
  input  logic [31:0] response_rdata
);

  // The handover is timed rather than synchronized. Both clocks come from one
  // source and every signal between them leaves a register, and request and
  // done are levels held until the other side answers, so either phase of
  // this clock against clk_core works.

  // --- accept ---------------------------------------------------------------

  logic address_ready;
  logic read_ready;
  logic idle;
  logic accept;
  logic accept_write;
  logic accept_read;
  logic take_write;
  logic take_read;

  assign idle         = ~address_ready & ~read_ready & ~request & ~s_axi_bvalid & ~s_axi_rvalid;
  assign accept       = idle & core_rst_n & ~response_busy;
  assign accept_write = accept & s_axi_awvalid & s_axi_wvalid;
  assign accept_read  = accept & ~accept_write & s_axi_arvalid;

  // A transfer is taken only on an edge at which its VALIDs and READY are
  // all high. A master in reset lowers its VALIDs without a handshake, and
  // the transfer is then dropped.
  assign take_write = address_ready & s_axi_awvalid & s_axi_wvalid;
  assign take_read  = read_ready & s_axi_arvalid;

  assign s_axi_awready = address_ready;
  assign s_axi_wready  = address_ready;
  assign s_axi_arready = read_ready;

  // payload, taken with the address handshake
  logic payload_clk;

  vgm_clock_gate u_payload_gate (
    .clk     (clk),
    .enable  (take_write | take_read | ~rst_n),
    .scan_en (scan_en),
    .gclk    (payload_clk)
  );

  always_ff @(posedge payload_clk) begin
    if (!rst_n) begin
      request_write   <= 1'b0;
      request_address <= '0;
      request_wdata   <= '0;
      request_wstrb   <= '0;
    end else if (take_write) begin
      request_write   <= 1'b1;
      request_address <= s_axi_awaddr[16:2];
      request_wdata   <= s_axi_wdata;
      request_wstrb   <= s_axi_wstrb;
    end else begin
      request_write   <= 1'b0;
      request_address <= s_axi_araddr[16:2];
      request_wdata   <= '0;
      request_wstrb   <= '0;
    end
  end

  // --- completion -----------------------------------------------------------

  // A core reset ends the transfer in hand with SLVERR. The request then
  // falls long before the core domain leaves reset, so the core never takes
  // it afterwards.
  logic finish;
  logic finish_error;

  assign finish       = request & (response_done | ~core_rst_n);
  assign finish_error = ~core_rst_n | response_error;

  logic rdata_clk;

  vgm_clock_gate u_rdata_gate (
    .clk     (clk),
    .enable  ((finish & ~request_write) | ~rst_n),
    .scan_en (scan_en),
    .gclk    (rdata_clk)
  );

  always_ff @(posedge rdata_clk) begin
    if (!rst_n) begin
      s_axi_rdata <= '0;
    end else if (core_rst_n) begin
      s_axi_rdata <= response_rdata;
    end else begin
      s_axi_rdata <= '0;
    end
  end

  // --- transfer steps -------------------------------------------------------

  logic slave_error;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      address_ready <= 1'b0;
      read_ready    <= 1'b0;
      request       <= 1'b0;
      s_axi_bvalid  <= 1'b0;
      s_axi_rvalid  <= 1'b0;
      slave_error   <= 1'b0;
    end else begin
      address_ready <= accept_write;
      read_ready    <= accept_read;

      if (take_write | take_read) begin
        request <= 1'b1;
      end else if (finish) begin
        request <= 1'b0;
      end

      if (finish) begin
        slave_error <= finish_error;
      end

      if (finish & request_write) begin
        s_axi_bvalid <= 1'b1;
      end else if (s_axi_bready) begin
        s_axi_bvalid <= 1'b0;
      end

      if (finish & ~request_write) begin
        s_axi_rvalid <= 1'b1;
      end else if (s_axi_rready) begin
        s_axi_rvalid <= 1'b0;
      end
    end
  end

  assign s_axi_bresp = {slave_error, 1'b0};
  assign s_axi_rresp = {slave_error, 1'b0};

  logic unused_address;

  assign unused_address = ^{s_axi_awaddr[1:0], s_axi_araddr[1:0]};

endmodule
