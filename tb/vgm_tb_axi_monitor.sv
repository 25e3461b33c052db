// ----------------------------------------------------------------------------
// vgm_tb_axi_monitor.sv: AXI4-Lite protocol and reset assertions
// ----------------------------------------------------------------------------
module vgm_tb_axi_monitor (
  input  logic        axi_aclk,
  input  logic        axi_aresetn,
  input  logic        rst_core_n,
  input  logic        enable,
  input  logic [16:0] awaddr,
  input  logic        awvalid,
  input  logic        awready,
  input  logic [31:0] wdata,
  input  logic [3:0]  wstrb,
  input  logic        wvalid,
  input  logic        wready,
  input  logic [1:0]  bresp,
  input  logic        bvalid,
  input  logic        bready,
  input  logic [16:0] araddr,
  input  logic        arvalid,
  input  logic        arready,
  input  logic [31:0] rdata,
  input  logic [1:0]  rresp,
  input  logic        rvalid,
  input  logic        rready,
  output int          errors,
  output int          writes_taken,
  output int          reads_taken
);

  import vgm_tb_pkg::*;

  // Readies and outputs are judged only after this many edges of reset,
  // because neither reset has a stated assertion latency.
  localparam int RESET_GRACE = 3;

  logic        last_awvalid;
  logic        last_awready;
  logic [16:0] last_awaddr;
  logic        last_wvalid;
  logic        last_wready;
  logic [31:0] last_wdata;
  logic [3:0]  last_wstrb;
  logic        last_bvalid;
  logic        last_bready;
  logic [1:0]  last_bresp;
  logic        last_arvalid;
  logic        last_arready;
  logic [16:0] last_araddr;
  logic        last_rvalid;
  logic        last_rready;
  logic [31:0] last_rdata;
  logic [1:0]  last_rresp;

  bit          write_open;
  bit          read_open;
  int          edge_count;
  int          write_shown_edge;
  int          read_shown_edge;
  int          axi_reset_edges;
  int          core_reset_edges;

  initial begin
    errors           = 0;
    writes_taken     = 0;
    reads_taken      = 0;
    write_open       = 0;
    read_open        = 0;
    edge_count       = 0;
    write_shown_edge = -1;
    read_shown_edge  = -1;
    axi_reset_edges  = 0;
    core_reset_edges = 0;
    last_awvalid     = 0;
    last_awready     = 0;
    last_awaddr      = '0;
    last_wvalid      = 0;
    last_wready      = 0;
    last_wdata       = '0;
    last_wstrb       = '0;
    last_bvalid      = 0;
    last_bready      = 0;
    last_bresp       = '0;
    last_arvalid     = 0;
    last_arready     = 0;
    last_araddr      = '0;
    last_rvalid      = 0;
    last_rready      = 0;
    last_rdata       = '0;
    last_rresp       = '0;
  end

  function automatic void report(string rule, string detail);
    errors = errors + 1;
    if (errors <= 40) $display("ERROR axi_monitor %s at %0t: %s", rule, $time, detail);
  endfunction

  always @(posedge axi_aclk) begin
    edge_count = edge_count + 1;
    axi_reset_edges  = axi_aresetn ? 0 : axi_reset_edges + 1;
    core_reset_edges = rst_core_n ? 0 : core_reset_edges + 1;

    if (!axi_aresetn) begin
      write_open       = 0;
      read_open        = 0;
      write_shown_edge = -1;
      read_shown_edge  = -1;

      // outputs during the AXI4-Lite reset
      if (enable && axi_reset_edges > RESET_GRACE) begin
        assert (!awready && !wready && !arready && !bvalid && !rvalid && bresp == 2'b00 && rresp == 2'b00 && rdata == 32'd0)
        else report("axi_reset_outputs", "an output is not 0 during the AXI4-Lite reset");
      end
    end else if (enable) begin

      // no unknown handshake signal
      assert (!$isunknown({awready, wready, arready, bvalid, rvalid}))
      else report("known_outputs", "a ready or valid output is unknown");

      // readies while the core domain is in reset
      if (core_reset_edges > RESET_GRACE) begin
        assert (!awready && !wready && !arready)
        else report("core_reset_readies", "a ready output is high during the core reset");
      end

      // held valids and stable payloads
      if (last_awvalid && !last_awready) begin
        assert (awvalid && awaddr === last_awaddr)
        else report("aw_held", "AWVALID dropped or AWADDR changed before AWREADY");
      end
      if (last_wvalid && !last_wready) begin
        assert (wvalid && wdata === last_wdata && wstrb === last_wstrb)
        else report("w_held", "WVALID dropped or W payload changed before WREADY");
      end
      if (last_arvalid && !last_arready) begin
        assert (arvalid && araddr === last_araddr)
        else report("ar_held", "ARVALID dropped or ARADDR changed before ARREADY");
      end
      if (last_bvalid && !last_bready) begin
        assert (bvalid && bresp === last_bresp)
        else report("b_held", $sformatf("BVALID %0d BRESP %0d after %0d unanswered", bvalid, bresp, last_bresp));
      end
      if (last_rvalid && !last_rready) begin
        assert (rvalid && rdata === last_rdata && rresp === last_rresp)
        else report("r_held", $sformatf("RVALID %0d RDATA %h RRESP %0d after %h %0d unanswered", rvalid, rdata, rresp, last_rdata, last_rresp));
      end

      // response codes
      if (bvalid) begin
        assert (bresp == RESP_OKAY || bresp == RESP_SLVERR)
        else report("bresp_code", $sformatf("BRESP %0d", bresp));
      end
      if (rvalid) begin
        assert (rresp == RESP_OKAY || rresp == RESP_SLVERR)
        else report("rresp_code", $sformatf("RRESP %0d", rresp));
      end

      // responses only after requests
      if (bvalid) begin
        assert (write_open)
        else report("b_without_write", "BVALID with no write taken");
      end
      if (rvalid) begin
        assert (read_open)
        else report("r_without_read", "RVALID with no read taken");
      end

      // address and data taken together
      assert (awready == wready)
      else report("aw_w_together", "AWREADY and WREADY differ");
      if (awready) begin
        assert (awvalid && wvalid)
        else report("aw_w_ready_early", "AWREADY before both AWVALID and WVALID");
      end
      if (arready) begin
        assert (arvalid)
        else report("ar_ready_early", "ARREADY without ARVALID");
      end

      // presentation order
      if (awvalid && wvalid && write_shown_edge < 0) write_shown_edge = edge_count;
      if (arvalid && read_shown_edge < 0) read_shown_edge = edge_count;

      // responses taken
      if (bvalid && bready) write_open = 0;
      if (rvalid && rready) read_open = 0;

      // one transfer at a time, write first
      if (awvalid && awready && wvalid && wready) begin
        assert (!write_open && !read_open)
        else report("one_outstanding", "write taken before the last response");
        write_open       = 1;
        write_shown_edge = -1;
        writes_taken     = writes_taken + 1;
      end
      if (arvalid && arready) begin
        assert (!write_open && !read_open)
        else report("one_outstanding", "read taken before the last response");
        if (awvalid && wvalid && write_shown_edge >= 0) begin
          assert (write_shown_edge > read_shown_edge)
          else report("write_first", "read taken ahead of a write presented with it");
        end
        read_open       = 1;
        read_shown_edge = -1;
        reads_taken     = reads_taken + 1;
      end
    end

    last_awvalid = axi_aresetn && awvalid;
    last_awready = awready;
    last_awaddr  = awaddr;
    last_wvalid  = axi_aresetn && wvalid;
    last_wready  = wready;
    last_wdata   = wdata;
    last_wstrb   = wstrb;
    last_bvalid  = axi_aresetn && bvalid;
    last_bready  = bready;
    last_bresp   = bresp;
    last_arvalid = axi_aresetn && arvalid;
    last_arready = arready;
    last_araddr  = araddr;
    last_rvalid  = axi_aresetn && rvalid;
    last_rready  = rready;
    last_rdata   = rdata;
    last_rresp   = rresp;
  end

endmodule
