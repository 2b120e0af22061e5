// ============================================================================
// dpr_axil_slave.sv : registered AXI4-Lite slave port
// ============================================================================

module dpr_axil_slave (
  input  logic        clk,
  input  logic        rst_n,

  input  logic        s_axil_awvalid,
  output logic        s_axil_awready,
  input  logic [7:0]  s_axil_awaddr,
  input  logic        s_axil_wvalid,
  output logic        s_axil_wready,
  input  logic [31:0] s_axil_wdata,
  input  logic [3:0]  s_axil_wstrb,
  output logic        s_axil_bvalid,
  input  logic        s_axil_bready,
  output logic [1:0]  s_axil_bresp,
  input  logic        s_axil_arvalid,
  output logic        s_axil_arready,
  input  logic [7:0]  s_axil_araddr,
  output logic        s_axil_rvalid,
  input  logic        s_axil_rready,
  output logic [31:0] s_axil_rdata,
  output logic [1:0]  s_axil_rresp,

  output logic        write_enable,
  output logic [5:0]  write_word,
  output logic [31:0] write_data,
  output logic [3:0]  write_strobe,
  output logic [5:0]  read_word,
  input  logic [31:0] read_data
);

  // Every port of this slave is registered next to its pin. Each ready is a
  // one-cycle pulse raised only after the registered valid has been seen, and
  // the transfer is recognized one cycle later from the registered valid of
  // the pulse cycle, so a second transfer can never slip in unnoticed.

  logic awready_q;
  logic wready_q;
  logic bvalid_q;
  logic arready_q;
  logic rvalid_q;

  // Handshake outputs are gated by the synchronized reset itself, so they
  // fall at the same edge as the core ports, one edge before the flops clear
  assign s_axil_awready = awready_q & rst_n;
  assign s_axil_wready  = wready_q & rst_n;
  assign s_axil_bvalid  = bvalid_q & rst_n;
  assign s_axil_arready = arready_q & rst_n;
  assign s_axil_rvalid  = rvalid_q & rst_n;

  logic       awvalid_in;
  logic [5:0] awaddr_in;
  logic       aw_window;
  logic       aw_held;

  logic        wvalid_in;
  logic [31:0] wdata_in;
  logic [3:0]  wstrb_in;
  logic        w_window;
  logic        w_held;

  logic       arvalid_in;
  logic [5:0] araddr_in;
  logic       ar_window;

  logic aw_accept;
  logic w_accept;
  logic ar_accept;
  logic write_fire;

  // Input flops
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awvalid_in <= 1'b0;
      wvalid_in  <= 1'b0;
      arvalid_in <= 1'b0;
    end else begin
      awvalid_in <= s_axil_awvalid;
      wvalid_in  <= s_axil_wvalid;
      arvalid_in <= s_axil_arvalid;
    end

    if (s_axil_awready)
      awaddr_in <= s_axil_awaddr[7:2];
    if (s_axil_wready) begin
      wdata_in <= s_axil_wdata;
      wstrb_in <= s_axil_wstrb;
    end
    if (s_axil_arready)
      araddr_in <= s_axil_araddr[7:2];
  end

  // Transfers seen one cycle late
  always_comb begin
    aw_accept  = aw_window && awvalid_in;
    w_accept   = w_window && wvalid_in;
    ar_accept  = ar_window && arvalid_in;
    write_fire = aw_held && w_held;
  end

  // Write address and data
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      awready_q <= 1'b0;
      aw_window      <= 1'b0;
      aw_held        <= 1'b0;
      wready_q  <= 1'b0;
      w_window       <= 1'b0;
      w_held         <= 1'b0;
    end else begin
      awready_q <= awvalid_in && !s_axil_awready && !aw_window && !aw_held && !s_axil_bvalid;
      aw_window      <= s_axil_awready;
      wready_q  <= wvalid_in && !s_axil_wready && !w_window && !w_held && !s_axil_bvalid;
      w_window       <= s_axil_wready;

      if (write_fire) begin
        aw_held <= 1'b0;
        w_held  <= 1'b0;
      end else begin
        aw_held <= aw_held || aw_accept;
        w_held  <= w_held || w_accept;
      end
    end
  end

  // Write response
  // bready goes through one gate into the bvalid flop. A registered bready
  // would arrive a cycle late and repeat the response.
  always_ff @(posedge clk) begin
    if (!rst_n)
      bvalid_q <= 1'b0;
    else
      bvalid_q <= write_fire || (s_axil_bvalid && !s_axil_bready);
  end

  assign s_axil_bresp = 2'b00;

  // Read address
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      arready_q <= 1'b0;
      ar_window      <= 1'b0;
    end else begin
      arready_q <= arvalid_in && !s_axil_arready && !ar_window && !s_axil_rvalid;
      ar_window      <= s_axil_arready;
    end
  end

  // Read response, with rready gated into rvalid as for bready
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      rvalid_q <= 1'b0;
      s_axil_rdata  <= '0;
    end else begin
      rvalid_q <= ar_accept || (s_axil_rvalid && !s_axil_rready);
      if (ar_accept)
        s_axil_rdata <= read_data;
    end
  end

  assign s_axil_rresp = 2'b00;

  // Register side
  always_comb begin
    write_enable = write_fire;
    write_word   = awaddr_in;
    write_data   = wdata_in;
    write_strobe = wstrb_in;
    read_word    = araddr_in;
  end

endmodule
