// ============================================================================
// dpr_merge_unit.sv : read-modify-write merge of updates into banks
// ============================================================================

module dpr_merge_unit #(
  parameter int MERGE_UNITS = 2,
  parameter int UNIT        = 0
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic         in_valid,
  input  logic [42:0]  in_update,
  output logic         in_ready,
  output logic         bank_ce,
  output logic         bank_we,
  output logic [1:0]   bank_select,
  output logic [7:0]   bank_addr,
  output logic [63:0]  bank_wdata,
  input  logic [255:0] bank_rdata,
  output logic         busy
);

  // Old-word sources: the banks this unit owns, then the newest and the
  // previous result
  localparam int OWNED      = (4 - UNIT + MERGE_UNITS - 1) / MERGE_UNITS;
  localparam int SOURCES    = OWNED + 2;
  localparam int SRC_NEWEST = OWNED;
  localparam int SRC_OLDER  = OWNED + 1;

  typedef struct packed {
    logic [1:0]  bank;
    logic [7:0]  addr;
    logic        half;
    logic [31:0] pixel;
  } entry_t;

  typedef struct packed {
    logic        valid;
    logic [1:0]  bank;
    logic [7:0]  addr;
    logic [63:0] word;
  } result_t;

  // ==========================================================================
  // Input queue
  // ==========================================================================

  entry_t incoming;
  entry_t head;
  logic   queue_empty;
  logic   queue_full;
  logic   issue;

  // Bank {row[0], column[0]}, word {row[5:1], column[4:2]}, half column[1]
  assign incoming.bank  = {in_update[32], in_update[38]};
  assign incoming.addr  = {in_update[37:33], in_update[42:40]};
  assign incoming.half  = in_update[39];
  assign incoming.pixel = in_update[31:0];

  assign in_ready = !queue_full;

  dpr_fifo #(
    .WIDTH ($bits(entry_t)),
    .DEPTH (4)
  ) u_queue (
    .clk       (clk),
    .rst_n     (rst_n),
    .push      (in_valid && !queue_full),
    .push_data (incoming),
    .pop       (issue),
    .head      (head),
    .empty     (queue_empty),
    .full      (queue_full)
  );

  // ==========================================================================
  // Phase and issue
  // ==========================================================================

  // Reads are requested on even cycles and write-backs on odd ones
  logic write_phase;

  always_ff @(posedge clk) begin
    if (!rst_n)
      write_phase <= 1'b0;
    else
      write_phase <= !write_phase;
  end

  assign issue = !write_phase && !queue_empty;

  // ==========================================================================
  // Pipeline: stage 1 and 2 wait for the bank, stage 3 fuses the old pixel,
  // stage 4 finishes the fuse and assembles the word
  // ==========================================================================

  logic                 valid  [1:6];
  entry_t               update [1:4];
  logic [SOURCES-1:0]   source [1:2];
  result_t              newest;
  logic [63:0]          older_word;

  // In-flight check against the two earlier updates, whose write-backs land
  // after this read. The newer one wins.
  logic               hit_newest;
  logic               hit_older;
  logic [SOURCES-1:0] source_issue;

  assign hit_newest = valid[2] && update[2].bank == head.bank && update[2].addr == head.addr;
  assign hit_older  = valid[4] && update[4].bank == head.bank && update[4].addr == head.addr;

  always_comb begin
    source_issue = '0;
    for (int owned = 0; owned < OWNED; owned++)
      source_issue[owned] = !hit_newest && !hit_older && head.bank == 2'(UNIT + owned * MERGE_UNITS);
    source_issue[SRC_NEWEST] = hit_newest;
    source_issue[SRC_OLDER]  = !hit_newest && hit_older;
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= 6; stage++)
        valid[stage] <= 1'b0;
    end else begin
      valid[1] <= issue;
      for (int stage = 2; stage <= 6; stage++)
        valid[stage] <= valid[stage-1];
    end
  end

  // The update's own log2 variance code is formed at issue, so that only
  // the old pixel's code lies in the fuse loop.
  logic [6:0] update_log [1:3];

  function automatic logic [6:0] log_code(logic [13:0] value);
    logic [16:0] padded;
    padded   = {value, 3'b0};
    log_code = '0;
    for (int position = 0; position < 14; position++)
      if (value[position])
        log_code = {4'(position), padded[position +: 3]};
  endfunction

  always_ff @(posedge clk) begin
    update[1]     <= head;
    source[1]     <= source_issue;
    update_log[1] <= log_code(head.pixel[15:2]);
    for (int stage = 2; stage <= 4; stage++)
      update[stage] <= update[stage-1];
    for (int stage = 2; stage <= 3; stage++)
      update_log[stage] <= update_log[stage-1];
    source[2] <= source[1];
  end

  // Each source word offers both halves to the fuse
  logic [63:0]           source_word [SOURCES];
  logic [2*SOURCES-1:0]  candidate_select;
  logic [64*SOURCES-1:0] candidates;

  always_comb begin
    for (int owned = 0; owned < OWNED; owned++)
      source_word[owned] = bank_rdata[64*(UNIT + owned * MERGE_UNITS) +: 64];
    source_word[SRC_NEWEST] = newest.word;
    source_word[SRC_OLDER]  = older_word;
    for (int index = 0; index < SOURCES; index++)
      candidates[64*index +: 64] = source_word[index];
  end

  always_ff @(posedge clk) begin
    for (int index = 0; index < SOURCES; index++) begin
      candidate_select[2*index]   <= source[2][index] && !update[2].half;
      candidate_select[2*index+1] <= source[2][index] && update[2].half;
    end
  end

  // Other half of the old word, carried to the write-back
  logic [31:0] other_half;

  always_comb begin
    other_half = '0;
    for (int index = 0; index < SOURCES; index++)
      other_half = other_half | ({32{candidate_select[2*index+1]}} & source_word[index][31:0])
                              | ({32{candidate_select[2*index]}} & source_word[index][63:32]);
  end

  // Fuse
  logic [31:0] fused;
  logic [31:0] other_half_q;

  dpr_merge_fuse #(
    .CANDIDATES (2 * SOURCES)
  ) u_fuse (
    .clk              (clk),
    .candidate_select (candidate_select),
    .candidates       (candidates),
    .update           (update[3].pixel),
    .update_log       (update_log[3]),
    .fused            (fused)
  );

  always_ff @(posedge clk) begin
    other_half_q <= other_half;
  end

  // Results are taken on even cycles, so that newest and older always hold
  // the two slots ahead of the one in stage 3, valid or not.
  always_ff @(posedge clk) begin
    if (!rst_n)
      newest.valid <= 1'b0;
    else if (!write_phase)
      newest.valid <= valid[4];
  end

  always_ff @(posedge clk) begin
    if (!write_phase) begin
      newest.bank <= update[4].bank;
      newest.addr <= update[4].addr;
      newest.word <= update[4].half ? {fused, other_half_q} : {other_half_q, fused};
      older_word  <= newest.word;
    end
  end

  // ==========================================================================
  // Bank request
  // ==========================================================================

  logic write_back;

  assign write_back  = write_phase && newest.valid;
  assign bank_ce     = issue || write_back;
  assign bank_we     = write_back;
  assign bank_select = write_phase ? newest.bank : head.bank;
  assign bank_addr   = write_phase ? newest.addr : head.addr;
  assign bank_wdata  = newest.word;

  // Busy until the last write-back sits in the bank input flops
  assign busy = !queue_empty || valid[1] || valid[2] || valid[3] || valid[4] || valid[5] || valid[6];

  // ==========================================================================
  // Checks
  // ==========================================================================

  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (!(issue && write_back));
      assert (!bank_ce || (32'(bank_select) % MERGE_UNITS == UNIT));
      assert ($onehot0(candidate_select));
      assert (!valid[3] || $onehot(candidate_select));
    end
  end

endmodule
