// ============================================================================
// dpr_march.sv : March C- sequencer for single-port memories
// ============================================================================

module dpr_march #(
  parameter int ADDR_W       = 8,
  parameter int DATA_W       = 64,
  parameter int NUM_MEMS     = 4,
  parameter int READ_LATENCY = 2
) (
  input  logic                       clk,
  input  logic                       rst_n,
  input  logic                       start,
  output logic                       done,
  output logic [NUM_MEMS-1:0]        fail,
  output logic                       mem_ce,
  output logic                       mem_we,
  output logic [ADDR_W-1:0]          mem_addr,
  output logic [DATA_W-1:0]          mem_wdata,
  input  logic [NUM_MEMS*DATA_W-1:0] mem_rdata
);

  // Elements: up(w0) up(r0,w1) up(r1,w0) down(r0,w1) down(r1,w0) up(r0)
  localparam logic [2:0] LAST_ELEMENT = 3'd5;

  logic              running;
  logic              finished;
  logic [2:0]        element;
  logic              write_phase;
  logic [ADDR_W-1:0] address;

  logic              descending;
  logic              element_end;
  logic              final_access;
  logic              read_value;
  logic              write_value;

  logic [READ_LATENCY-1:0] read_pipe;
  logic [READ_LATENCY-1:0] expect_pipe;

  // Element decode
  always_comb begin
    descending   = (element == 3'd3) || (element == 3'd4);
    element_end  = descending ? (address == '0) : (address == '1);
    final_access = (element == LAST_ELEMENT) && element_end;
    read_value   = (element == 3'd2) || (element == 3'd4);
    write_value  = (element == 3'd1) || (element == 3'd3);
  end

  // Sequencer
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      running     <= 1'b0;
      finished    <= 1'b0;
      element     <= '0;
      write_phase <= 1'b1;
      address     <= '0;
    end else if (!running && !finished) begin
      running <= 1'b1;
    end else if (running) begin
      if (!write_phase && element != LAST_ELEMENT) begin
        write_phase <= 1'b1;
      end else if (final_access) begin
        running  <= 1'b0;
        finished <= 1'b1;
      end else if (element_end) begin
        element     <= element + 3'd1;
        write_phase <= 1'b0;
        address     <= (element == 3'd2 || element == 3'd3) ? {ADDR_W{1'b1}} : {ADDR_W{1'b0}};
      end else begin
        write_phase <= (element == 3'd0);
        address     <= descending ? address - 1'b1 : address + 1'b1;
      end
    end
  end

  // Memory request
  always_comb begin
    mem_ce    = running && start;
    mem_we    = write_phase;
    mem_addr  = address;
    mem_wdata = {DATA_W{write_value}};
  end

  // Read tracking
  always_ff @(posedge clk) begin
    if (!rst_n || !start) begin
      read_pipe <= '0;
    end else begin
      read_pipe <= READ_LATENCY'({read_pipe, running && !write_phase});
    end
    expect_pipe <= READ_LATENCY'({expect_pipe, read_value});
  end

  // Compare and result
  for (genvar m = 0; m < NUM_MEMS; m++) begin : g_compare
    logic mismatch;

    assign mismatch = |(mem_rdata[DATA_W*m +: DATA_W] ^ {DATA_W{expect_pipe[READ_LATENCY-1]}});

    always_ff @(posedge clk) begin
      if (!rst_n || !start)
        fail[m] <= 1'b0;
      else if (read_pipe[READ_LATENCY-1] && mismatch)
        fail[m] <= 1'b1;
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n || !start)
      done <= 1'b0;
    else
      done <= finished && (read_pipe == '0);
  end

endmodule
