// ============================================================================
// latency_tb.sv : bank read to egress latency of one drain
// ============================================================================

`timescale 1ns/1ps

module latency_tb;

  localparam int CORE_RESET_CYCLES    = 16;
  localparam int CONTROL_RESET_CYCLES = 8;
  localparam int TILE_BEATS           = 2048;
  localparam int WINDOW               = 4096;
  localparam int LONGEST              = 64;
  localparam int TIMEOUT_CYCLES       = 8000;

  localparam logic [7:0] CTRL   = 8'h00;
  localparam logic [7:0] STATUS = 8'h04;

  // ==========================================================================
  // Clocks and ports
  // ==========================================================================

  // clk_ctl rises with every second rising edge of clk
  logic clk     = 1'b0;
  logic clk_ctl = 1'b0;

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

  logic         rst_n          = 1'b0;
  logic         ctl_rst_n      = 1'b0;
  wire  [7:0]   scan_out;
  wire          irq;
  logic         s_axis_tvalid  = 1'b0;
  wire          s_axis_tready;
  logic [255:0] s_axis_tdata   = '0;
  logic         s_axis_tlast   = 1'b0;
  wire          m_axis_tvalid;
  wire  [127:0] m_axis_tdata;
  wire          m_axis_tlast;
  logic         s_axil_awvalid = 1'b0;
  wire          s_axil_awready;
  logic [7:0]   s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  wire          s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  wire          s_axil_bvalid;
  wire  [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  wire          s_axil_arready;
  logic [7:0]   s_axil_araddr  = '0;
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
    .scan_in        (8'h00),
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
    .s_axil_wstrb   (4'hF),
    .s_axil_bvalid  (s_axil_bvalid),
    .s_axil_bready  (1'b1),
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
  // Probes
  // ==========================================================================

  // The bank macros keep their instance names through the flow. In the
  // netlist each name is one escaped identifier of the partition.
  logic [3:0] marker_done;
  logic       bank_ce   [4][4];
  logic       bank_we   [4][4];
  logic [7:0] bank_addr [4][4];

  assign marker_done = {dut.u_part3.marker_done, dut.u_part2.marker_done,
                        dut.u_part1.marker_done, dut.u_part0.marker_done};

`ifdef RTL
  `define BANK_PROBE(part, index, bank) \
    assign bank_ce[index][bank]   = dut.part.g_bank[bank].u_bank.u_macro.ce_in; \
    assign bank_we[index][bank]   = dut.part.g_bank[bank].u_bank.u_macro.we_in; \
    assign bank_addr[index][bank] = dut.part.g_bank[bank].u_bank.u_macro.addr_in;
  `define PARTITION_PROBES(part, index) \
    `BANK_PROBE(part, index, 0) \
    `BANK_PROBE(part, index, 1) \
    `BANK_PROBE(part, index, 2) \
    `BANK_PROBE(part, index, 3)
  `PARTITION_PROBES(u_part0, 0)
  `PARTITION_PROBES(u_part1, 1)
  `PARTITION_PROBES(u_part2, 2)
  `PARTITION_PROBES(u_part3, 3)
`else
  `define BANK_PROBE(part, index, bank, macro) \
    assign bank_ce[index][bank]   = dut.part.macro .ce_in; \
    assign bank_we[index][bank]   = dut.part.macro .we_in; \
    assign bank_addr[index][bank] = dut.part.macro .addr_in;
  `define PARTITION_PROBES(part, index) \
    `BANK_PROBE(part, index, 0, \g_bank[0].u_bank/u_macro ) \
    `BANK_PROBE(part, index, 1, \g_bank[1].u_bank/u_macro ) \
    `BANK_PROBE(part, index, 2, \g_bank[2].u_bank/u_macro ) \
    `BANK_PROBE(part, index, 3, \g_bank[3].u_bank/u_macro )
  `PARTITION_PROBES(u_part0, 0)
  `PARTITION_PROBES(u_part1, 1)
  `PARTITION_PROBES(u_part2, 2)
  `PARTITION_PROBES(u_part3, 3)
`endif

  // ==========================================================================
  // Recording
  // ==========================================================================

  // Every signal is sampled at a rising edge of clk, as the macros and the
  // receiver see it. The top registers the four marker_done pins before it
  // acts on them, and the end of scatter is counted from that register, one
  // edge after the pins. Reads are kept by edge from the end of scatter.
  int  edges         = 0;
  bit  tile_sent     = 1'b0;
  int  scatter_end   = -1;
  int  first_read    = -1;
  int  beats         = 0;
  int  egress_edge   [TILE_BEATS];
  int  last_at       = -1;
  int  nonzero_beats = 0;
  int  read_address  [4][4][WINDOW];

  initial
    for (int part = 0; part < 4; part++)
      for (int bank = 0; bank < 4; bank++)
        for (int offset = 0; offset < WINDOW; offset++)
          read_address[part][bank][offset] = -1;

  always @(posedge clk) begin
    edges <= edges + 1;
    if (tile_sent && scatter_end < 0 && marker_done == 4'hF)
      scatter_end <= edges + 1;
    if (scatter_end >= 0 && edges - scatter_end < WINDOW) begin
      for (int part = 0; part < 4; part++) begin
        for (int bank = 0; bank < 4; bank++) begin
          if (bank_ce[part][bank] && !bank_we[part][bank]) begin
            read_address[part][bank][edges - scatter_end] <= int'(bank_addr[part][bank]);
            if (first_read < 0)
              first_read <= edges;
          end
        end
      end
    end
    if (m_axis_tvalid) begin
      if (beats < TILE_BEATS)
        egress_edge[beats] <= edges;
      if (m_axis_tlast)
        last_at <= beats;
      if (m_axis_tdata !== '0)
        nonzero_beats <= nonzero_beats + 1;
      beats <= beats + 1;
    end
  end

  // ==========================================================================
  // Register port
  // ==========================================================================

  // Readies are sampled at the falling edge before the rising edge that
  // completes the transfer
  task automatic register_write(input logic [7:0] address, input logic [31:0] data);
    bit address_taken;
    bit data_taken;
    @(negedge clk_ctl);
    s_axil_awaddr  = address;
    s_axil_wdata   = data;
    s_axil_awvalid = 1'b1;
    s_axil_wvalid  = 1'b1;
    while (s_axil_awvalid || s_axil_wvalid) begin
      @(negedge clk_ctl);
      address_taken = s_axil_awvalid && s_axil_awready;
      data_taken    = s_axil_wvalid && s_axil_wready;
      @(posedge clk_ctl);
      #0.1;
      if (address_taken)
        s_axil_awvalid = 1'b0;
      if (data_taken)
        s_axil_wvalid = 1'b0;
    end
    do @(negedge clk_ctl); while (!s_axil_bvalid);
    @(posedge clk_ctl);
  endtask

  task automatic register_read(input logic [7:0] address, output logic [31:0] data);
    @(negedge clk_ctl);
    s_axil_araddr  = address;
    s_axil_arvalid = 1'b1;
    do @(negedge clk_ctl); while (!s_axil_arready);
    @(posedge clk_ctl);
    #0.1;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b1;
    do @(negedge clk_ctl); while (!s_axil_rvalid);
    data = s_axil_rdata;
    @(posedge clk_ctl);
    #0.1;
    s_axil_rready = 1'b0;
  endtask

  // ==========================================================================
  // Sequence
  // ==========================================================================

  // Watchdog
  always @(posedge clk)
    if (edges > TIMEOUT_CYCLES) begin
      $display("LATENCY timed out at edge %0d: tile sent %0d, scatter end %0d, %0d beats", edges,
               tile_sent, scatter_end, beats);
      $display("LATENCY FAIL");
      $finish;
    end

  int expected_drain_start = 31;
  int centre_limit         = 20;
  int failures             = 0;

  logic [31:0] status;

  initial begin
    void'($value$plusargs("l_drain=%d", expected_drain_start));
    void'($value$plusargs("centre_limit=%d", centre_limit));

    wait (edges == CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n     = 1'b1;
    ctl_rst_n = 1'b1;

    // Wait for the clear pass, then arm the reset set
    do register_read(STATUS, status); while (!status[16]);
    $display("LATENCY core ready at edge %0d", edges);
    register_write(CTRL, 32'h1);

    // One beat of four empty records carries the end marker
    @(negedge clk);
    s_axis_tvalid = 1'b1;
    s_axis_tlast  = 1'b1;
    do @(negedge clk); while (!s_axis_tready);
    @(posedge clk);
    #0.1;
    s_axis_tvalid = 1'b0;
    s_axis_tlast  = 1'b0;
    tile_sent     = 1'b1;
    $display("LATENCY tile sent at edge %0d", edges);

    wait (beats >= TILE_BEATS || edges > TIMEOUT_CYCLES);
    repeat (8) @(posedge clk);
    report();
    $finish;
  end

  // ==========================================================================
  // Figures
  // ==========================================================================

  function automatic bit centre_read_at(input int part, input int beat, input int latency);
    int column;
    int row;
    int bank;
    int word;
    int offset;
    column = beat % 32;
    row    = beat / 32;
    bank   = 2 * (row % 2) + (column % 2);
    word   = 8 * (row / 2) + column / 4;
    offset = egress_edge[beat] - latency - scatter_end;
    if (offset < 0 || offset >= WINDOW)
      return 1'b0;
    return read_address[part][bank][offset] == word;
  endfunction

  task automatic report();
    int candidates;
    int centre_latency;
    bit every;

    candidates = 0;
    centre_latency = -1;

    if (beats != TILE_BEATS || last_at != TILE_BEATS - 1 ||
        egress_edge[TILE_BEATS-1] - egress_edge[0] != TILE_BEATS - 1) begin
      $display("LATENCY drain incomplete: %0d beats, tlast on beat %0d, edges %0d to %0d",
               beats, last_at, beats > 0 ? egress_edge[0] : -1, edges);
      $display("LATENCY FAIL");
      return;
    end

    // The pixel of beat k is read as a centre L edges before its beat, for
    // the same L in every partition and every beat
    for (int latency = 1; latency <= LONGEST; latency++) begin
      every = 1'b1;
      for (int part = 0; part < 4 && every; part++)
        for (int beat = 0; beat < TILE_BEATS && every; beat++)
          every = centre_read_at(part, beat, latency);
      if (every) begin
        candidates++;
        centre_latency = latency;
      end
    end

    $display("FIGURE latency_drain_start_cycles %0d", egress_edge[0] - scatter_end);
    $display("FIGURE latency_first_read_to_egress_cycles %0d", egress_edge[0] - first_read);
    if (candidates == 1)
      $display("FIGURE latency_centre_read_to_egress_cycles %0d", centre_latency);
    else
      $display("FIGURE latency_centre_read_to_egress_cycles none (%0d candidates)", candidates);

    // The tile holds no update, so every pixel drains invalid
    if (nonzero_beats != 0) begin
      $display("LATENCY %0d egress beats of the empty tile are not all-zero", nonzero_beats);
      failures++;
    end
    if (egress_edge[0] - scatter_end != expected_drain_start) begin
      $display("LATENCY L_DRAIN is %0d, the specification gives %0d", egress_edge[0] - scatter_end,
               expected_drain_start);
      failures++;
    end
    if (candidates != 1) begin
      $display("LATENCY no single centre read latency holds for every pixel of all four partitions");
      failures++;
    end else if (centre_latency > centre_limit) begin
      $display("LATENCY centre read to egress is %0d cycles, the specification allows %0d",
               centre_latency, centre_limit);
      failures++;
    end
    $display("LATENCY %s", failures == 0 ? "PASS" : "FAIL");
  endtask

endmodule
