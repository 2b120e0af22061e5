// ============================================================================
// four_state_top_tb.sv : unknown outputs of mastic_dpr after reset
// ============================================================================

`timescale 1ns/1ps

module four_state_top_tb;

  // Minimum reset lengths of the interface specification, section 6.3
  localparam int CORE_RESET_CYCLES    = 16;
  localparam int CONTROL_RESET_CYCLES = 8;

  localparam int RUN_CYCLES   = 320;
  localparam int STATUS       = 8'h04;
  localparam int CORE_READY   = 16;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // Both clocks leave X for 0 after time zero, so that every flop sees its
  // first rising edge as a known one. clk_ctl rises with every second
  // rising edge of clk.
  logic clk     = 1'bx;
  logic clk_ctl = 1'bx;

  initial begin
    #0.5 clk = 1'b0;
    forever #1 clk = ~clk;
  end

  initial begin
    #0.5 clk_ctl = 1'b0;
    #1;
    forever begin
      clk_ctl = ~clk_ctl;
      #2;
    end
  end

  logic         rst_n     = 1'b0;
  logic         ctl_rst_n = 1'b0;
  logic [7:0]   scan_in   = 'x;
  wire  [7:0]   scan_out;
  wire          irq;

  logic         s_axis_tvalid = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata  = 'x;
  logic         s_axis_tlast  = 1'bx;

  wire          m_axis_tvalid;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tlast;

  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [7:0]   s_axil_awaddr  = 'x;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata   = 'x;
  logic [3:0]   s_axil_wstrb   = 'x;
  wire          s_axil_bvalid;
  logic         s_axil_bready  = 1'b1;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [7:0]   s_axil_araddr  = 'x;
  wire          s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  wire  [31:0]  s_axil_rdata;
  wire  [1:0]   s_axil_rresp;

  mastic_dpr dut (
    .clk            (clk),
    .clk_ctl        (clk_ctl),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (1'b0),
    .scan_in        (scan_in),
    .scan_out       (scan_out),
    .irq            (irq),
    .s_axis_tvalid  (s_axis_tvalid),
    .s_axis_tready  (s_axis_tready),
    .s_axis_tdata   (s_axis_tdata),
    .s_axis_tlast   (s_axis_tlast),
    .m_axis_tvalid  (m_axis_tvalid),
    .m_axis_tdata   (m_axis_tdata),
    .m_axis_tlast   (m_axis_tlast),
    .s_axil_awvalid (s_axil_awvalid),
    .s_axil_awready (s_axil_awready),
    .s_axil_awaddr  (s_axil_awaddr),
    .s_axil_wvalid  (s_axil_wvalid),
    .s_axil_wready  (s_axil_wready),
    .s_axil_wdata   (s_axil_wdata),
    .s_axil_wstrb   (s_axil_wstrb),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (s_axil_bready),
    .s_axil_bresp   (s_axil_bresp),
    .s_axil_arvalid (s_axil_arvalid),
    .s_axil_arready (s_axil_arready),
    .s_axil_araddr  (s_axil_araddr),
    .s_axil_rvalid  (s_axil_rvalid),
    .s_axil_rready  (s_axil_rready),
    .s_axil_rdata   (s_axil_rdata),
    .s_axil_rresp   (s_axil_rresp)
  );

  // ==========================================================================
  // Control outputs
  // ==========================================================================

  localparam int CONTROLS = 13;

  wire [CONTROLS-1:0] control = {
    s_axis_tready, m_axis_tvalid, m_axis_tlast,
    s_axil_awready, s_axil_wready, s_axil_bvalid, s_axil_bresp,
    s_axil_arready, s_axil_rvalid, s_axil_rresp, irq
  };

  string control_name [CONTROLS] = '{
    "irq", "s_axil_rresp[0]", "s_axil_rresp[1]", "s_axil_rvalid", "s_axil_arready",
    "s_axil_bresp[0]", "s_axil_bresp[1]", "s_axil_bvalid", "s_axil_wready", "s_axil_awready",
    "m_axis_tlast", "m_axis_tvalid", "s_axis_tready"
  };

  // ==========================================================================
  // Checks
  // ==========================================================================

  int  core_edges    = 0;
  int  control_edges = 0;
  bit  checking      = 1'b0;
  int  released_at   = -1;
  int  unknown_count [CONTROLS];
  int  unknown_first [CONTROLS];
  int  failures      = 0;

  always @(posedge clk)
    core_edges++;

  always @(posedge clk_ctl)
    control_edges++;

  initial
    for (int index = 0; index < CONTROLS; index++) begin
      unknown_count[index] = 0;
      unknown_first[index] = -1;
    end

  // Outputs are sampled half a cycle after each rising edge of clk
  always @(negedge clk) begin
    if (checking) begin
      for (int index = 0; index < CONTROLS; index++) begin
        if ($isunknown(control[index])) begin
          if (unknown_count[index] == 0)
            unknown_first[index] = core_edges - released_at;
          unknown_count[index]++;
        end
      end
    end

    // From the second edge of the core reset, the stream ports are closed
    if (!rst_n && core_edges >= 2 && (s_axis_tready !== 1'b0 || m_axis_tvalid !== 1'b0)) begin
      $display("FOUR-STATE stream port open during the core reset at edge %0d: tready %b tvalid %b",
               core_edges, s_axis_tready, m_axis_tvalid);
      failures++;
    end
  end

  // ==========================================================================
  // Register read
  // ==========================================================================

  // Readies and valids are sampled at the falling edge before the rising
  // edge that completes the transfer

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_ctl);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(negedge clk_ctl); while (s_axil_arready !== 1'b1);
    @(posedge clk_ctl);
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_araddr  = 'x;
    s_axil_rready  = 1'b1;
    do @(negedge clk_ctl); while (s_axil_rvalid !== 1'b1);
    data = s_axil_rdata;
    @(posedge clk_ctl);
    #0.1;
    s_axil_rready = 1'b0;
  endtask

`ifdef FORCE_UNKNOWN
  // Self-test: a control flop loses its value once, well after reset, so
  // that no reset gating masks it
  initial begin
    wait (released_at >= 0 && core_edges == released_at + 40);
    #0.1;
    `FORCE_UNKNOWN = 1'bx;
    $display("FOUR-STATE self-test: X written into one control flop at edge %0d", core_edges);
  end
`endif

  // ==========================================================================
  // Sequence
  // ==========================================================================

  logic [31:0] status_first;
  logic [31:0] status_last;

  initial begin
    fork
      begin
        wait (core_edges == CORE_RESET_CYCLES);
        @(negedge clk);
        rst_n = 1'b1;
      end
      begin
        wait (control_edges == CONTROL_RESET_CYCLES);
        @(negedge clk_ctl);
        ctl_rst_n = 1'b1;
      end
    join
    released_at = core_edges;
    checking    = 1'b1;
    $display("FOUR-STATE rst_n low for %0d clk edges, ctl_rst_n low for %0d clk_ctl edges, released at edge %0d",
             CORE_RESET_CYCLES, CONTROL_RESET_CYCLES, released_at);

    // A register access right after release
    register_read(STATUS, status_first);

    wait (core_edges == released_at + RUN_CYCLES);
    register_read(STATUS, status_last);
    checking = 1'b0;

    for (int index = CONTROLS - 1; index >= 0; index--) begin
      if (unknown_count[index] != 0) begin
        $display("FOUR-STATE %-16s unknown in %0d cycles, first %0d cycles after release",
                 control_name[index], unknown_count[index], unknown_first[index]);
        failures++;
      end else begin
        $display("FOUR-STATE %-16s known in every cycle", control_name[index]);
      end
    end

    if ($isunknown(status_first) || $isunknown(status_last)) begin
      $display("FOUR-STATE STATUS read unknown: %h after release, %h at the end", status_first, status_last);
      failures++;
    end
    if (status_last[CORE_READY] !== 1'b1 || s_axis_tready !== 1'b1) begin
      $display("FOUR-STATE core not ready %0d cycles after release: STATUS %h, tready %b",
               RUN_CYCLES, status_last, s_axis_tready);
      failures++;
    end
    $display("FOUR-STATE STATUS %h after release, %h after %0d cycles", status_first, status_last, RUN_CYCLES);
    $display("FOUR-STATE data outputs at the end: m_axis_tdata %h, s_axil_rdata %h, scan_out %h",
             m_axis_tdata, s_axil_rdata, scan_out);
    $display("FOUR-STATE %s, %0d cycles checked after release", failures == 0 ? "PASS" : "FAIL", RUN_CYCLES);
    $finish;
  end

endmodule
