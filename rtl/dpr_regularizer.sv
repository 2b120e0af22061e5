// ============================================================================
// dpr_regularizer.sv : quarter drain, 3 x 3 regularizer and halo
// ============================================================================

module dpr_regularizer #(
  parameter int READ_LATENCY = 3
) (
  input  logic         clk,
  input  logic         rst_n,
  input  logic [15:0]  consist,
  input  logic [3:0]   min_neighbors,
  input  logic         start,
  output logic         busy,
  output logic [3:0]   bank_ce,
  output logic [3:0]   bank_we,
  output logic [31:0]  bank_addr,
  output logic [255:0] bank_wdata,
  input  logic [255:0] bank_rdata,
  output logic         pix_valid,
  output logic [31:0]  pix_data,
  output logic         halo_w_valid,
  output logic [31:0]  halo_w_data,
  output logic         halo_e_valid,
  output logic [31:0]  halo_e_data,
  input  logic         halo_from_w_valid,
  input  logic [31:0]  halo_from_w_data,
  input  logic         halo_from_e_valid,
  input  logic [31:0]  halo_from_e_data
);

  // ==========================================================================
  // Timing constants
  // ==========================================================================

  // Cycles after a read request. The halo words of rows 0 and 1 must be
  // stored by the cycle before the first window, which sets the prologue.
  localparam int HALO_SAMPLE        = READ_LATENCY + 1 + dpr_pkg::HALO_LINK_CYCLES;
  localparam int HALO_WRITE         = HALO_SAMPLE + 3;
  localparam int WINDOW_STAGE       = READ_LATENCY + 2;
  localparam int PROLOGUE_CYCLES    = HALO_WRITE - WINDOW_STAGE + 2;
  localparam int DIVIDER_BITS       = 2;
  localparam int DIVIDER_STAGES     = (16 + DIVIDER_BITS - 1) / DIVIDER_BITS;
  localparam int READ_TO_PIXEL      = WINDOW_STAGE + 3 + DIVIDER_STAGES;
  localparam int MACRO_TO_PIXEL     = READ_TO_PIXEL - 1;
  localparam int MAX_MACRO_TO_PIXEL = 16;

  localparam int TOP    = 0;
  localparam int MIDDLE = 1;
  localparam int BOTTOM = 2;

  // ==========================================================================
  // Types and weight functions
  // ==========================================================================

  typedef struct packed {
    logic        valid;
    logic [15:0] rho;
    logic [5:0]  code;
  } coded_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] rho;
    logic [16:0] weight;
  } weighted_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] rho;
  } depth_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] rho;
    logic [16:0] weight;
    logic [32:0] product;
  } halo_t;

  typedef struct packed {
    logic        valid;
    logic [15:0] rho;
    logic [16:0] weight;
    logic [65:0] rows;
  } partial_t;

  typedef struct packed {
    logic [1:0] bank;
    logic       upper;
    logic       zero;
  } select_t;

  // Exponent and mantissa index of max(1, var)
  function automatic logic [5:0] weight_code(input logic [13:0] variance);
    logic [13:0] clamped;
    logic [3:0]  exponent;
    logic [1:0]  mantissa;
    clamped  = (variance == '0) ? 14'd1 : variance;
    exponent = '0;
    for (int position = 1; position < 14; position++)
      if (clamped[position])
        exponent = 4'(position);
    mantissa = 2'({clamped, 2'b00} >> exponent);
    return {exponent, mantissa};
  endfunction

  function automatic logic [16:0] weight_value(input logic [5:0] code);
    logic [16:0] scale;
    case (code[1:0])
      2'd0:    scale = 17'd65536;
      2'd1:    scale = 17'd52428;
      2'd2:    scale = 17'd43690;
      default: scale = 17'd37449;
    endcase
    return scale >> code[5:2];
  endfunction

  // Each carry chain in this flow costs about half a cycle, so multi-operand
  // sums are reduced to two rows by 3:2 compressors before a single add.
  function automatic logic [71:0] compress(input logic [35:0] first, input logic [35:0] second,
                                           input logic [35:0] third);
    logic [34:0] carry;
    carry = 35'((first & second) | (first & third) | (second & third));
    return {carry, 1'b0, first ^ second ^ third};
  endfunction

  // Twelve 36-bit rows to two, unused rows tied to zero
  function automatic logic [71:0] reduce_rows(input logic [431:0] rows);
    logic [431:0] current;
    logic [71:0]  pair;
    current = rows;
    for (int level = 0; level < 5; level++) begin
      for (int group = 0; group < 4; group++) begin
        pair = compress(current[108*group +: 36], current[108*group+36 +: 36], current[108*group+72 +: 36]);
        current[72*group +: 72] = pair;
      end
      current[431:288] = '0;
    end
    return current[71:0];
  endfunction

  // Weight times rho as two carry-save rows
  function automatic logic [65:0] product_rows(input logic [16:0] weight, input logic [15:0] rho);
    logic [611:0] current;
    logic [71:0]  pair;
    for (int row = 0; row < 17; row++)
      current[36*row +: 36] = weight[row] ? 36'(rho) << row : '0;
    for (int level = 0; level < 6; level++) begin
      for (int group = 0; group < 5; group++) begin
        pair = compress(current[108*group +: 36], current[108*group+36 +: 36], current[108*group+72 +: 36]);
        current[72*group +: 72] = pair;
      end
      current[431:360] = current[611:540];
      current[611:432] = '0;
    end
    return {current[68:36], current[32:0]};
  endfunction

  function automatic coded_t code_pixel(input logic [31:0] pixel);
    coded_t result;
    result.valid = pixel[1:0] != 2'd0;
    result.rho   = pixel[31:16];
    result.code  = weight_code(pixel[15:2]);
    return result;
  endfunction

  function automatic logic [63:0] bank_word(input logic [255:0] data, input logic [1:0] bank);
    return data[64*bank +: 64];
  endfunction

  function automatic logic [31:0] bank_pixel(input logic [255:0] data, input logic [1:0] bank,
                                             input logic upper);
    return data[64*bank + 32*upper +: 32];
  endfunction

  // ==========================================================================
  // Drain sequencer
  // ==========================================================================

  logic                        accept_start;
  logic                        in_prologue;
  logic [2:0]                  prologue_count;
  logic                        bottom_active;
  logic [10:0]                 bottom_index;
  logic                        middle_active;
  logic [10:0]                 middle_index;
  logic                        last_pixel_out;

  assign accept_start = start && !busy;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      busy           <= 1'b0;
      in_prologue    <= 1'b0;
      prologue_count <= '0;
      bottom_active  <= 1'b0;
      bottom_index   <= '0;
      middle_active  <= 1'b0;
      middle_index   <= '0;
    end else begin
      if (accept_start)
        busy <= 1'b1;
      else if (last_pixel_out)
        busy <= 1'b0;

      if (accept_start) begin
        in_prologue    <= 1'b1;
        prologue_count <= '0;
      end else if (in_prologue) begin
        prologue_count <= prologue_count + 3'd1;
        if (prologue_count == 3'(PROLOGUE_CYCLES - 1))
          in_prologue <= 1'b0;
      end

      // The bottom row is read one column ahead of the others
      if (in_prologue && prologue_count == 3'(PROLOGUE_CYCLES - 2)) begin
        bottom_active <= 1'b1;
        bottom_index  <= '0;
      end else if (bottom_active) begin
        bottom_index <= bottom_index + 11'd1;
        if (bottom_index == 11'd2047)
          bottom_active <= 1'b0;
      end

      middle_active <= bottom_active;
      middle_index  <= bottom_index;
    end
  end

  // ==========================================================================
  // Bank requests
  // ==========================================================================

  logic [5:0]  middle_row;
  logic [4:0]  middle_column;
  logic [5:0]  bottom_row;
  logic [4:0]  bottom_column;
  logic [4:0]  top_row_pair;
  logic [4:0]  bottom_row_pair;

  assign middle_row    = middle_index[10:5];
  assign middle_column = middle_index[4:0];
  assign bottom_row    = bottom_index[10:5];
  assign bottom_column = bottom_index[4:0];
  assign top_row_pair      = middle_row[5:1] - 5'(!middle_row[0]);
  assign bottom_row_pair   = bottom_row[5:1] + 5'(bottom_row[0]);

  // The schedule repeats every four columns. The centre row owns its bank
  // pair and reads one pixel a cycle, alternating banks, so a centre is never
  // held. The rows above and below share the other pair, the bottom row one
  // column early, and with the clear of the row above each bank of that pair
  // is busy three cycles in four. Halo reads take free centre-pair slots.

  // Centre row
  logic       middle_read;
  logic [1:0] middle_bank;
  logic [7:0] middle_addr;

  assign middle_read = middle_active;
  assign middle_bank = {middle_row[0], middle_column[0]};
  assign middle_addr = {middle_row[5:1], middle_column[4:2]};

  // Rows above and below, one read per word
  logic       top_read;
  logic [1:0] top_bank;
  logic [7:0] top_addr;
  logic       bottom_read;
  logic [1:0] bottom_bank;
  logic [7:0] bottom_addr;

  assign top_read    = middle_active && middle_row != '0 && !middle_column[1];
  assign top_bank    = {!middle_row[0], middle_column[0]};
  assign top_addr    = {top_row_pair, middle_column[4:2]};
  assign bottom_read = bottom_active && bottom_row != 6'd63 && !bottom_column[1];
  assign bottom_bank = {!bottom_row[0], bottom_column[0]};
  assign bottom_addr = {bottom_row_pair, bottom_column[4:2]};

  // Halo reads of row y+2 during row y, rows 0 and 1 in the prologue.
  // Column 31 is read at column 2 and column 0 at column 29, so that each
  // word reaches the neighbour's store between its uses at columns 0 and 31.
  logic       halo_west_event;
  logic       halo_east_event;
  logic       halo_row_exists;
  logic [5:0] halo_row;
  logic       halo_west_read;
  logic       halo_east_read;

  assign halo_west_event = (in_prologue && prologue_count < 3'd2) || (middle_active && middle_column == 5'd29);
  assign halo_east_event = (in_prologue && prologue_count < 3'd2) || (middle_active && middle_column == 5'd2);
  assign halo_row_exists = in_prologue || middle_row < 6'd62;
  assign halo_row        = in_prologue ? {5'd0, prologue_count[0]} : middle_row + 6'd2;
  assign halo_west_read  = halo_west_event && halo_row_exists;
  assign halo_east_read  = halo_east_event && halo_row_exists;

  // Clears follow the last read of a word by one cycle: the row above for
  // every centre row, and row 63 itself at the end.
  logic       clear_write;
  logic [1:0] clear_bank;
  logic [7:0] clear_addr;

  always_ff @(posedge clk) begin
    if (!rst_n)
      clear_write <= 1'b0;
    else
      clear_write <= top_read || (middle_active && middle_row == 6'd63 && middle_column[1]);
    clear_bank <= middle_column[1] ? middle_bank : top_bank;
    clear_addr <= middle_column[1] ? middle_addr : top_addr;
  end

  // Request merge
  localparam int CLIENTS = 6;

  logic [CLIENTS-1:0] client_valid;
  logic [1:0]         client_bank  [CLIENTS];
  logic [7:0]         client_addr  [CLIENTS];
  logic [CLIENTS-1:0] client_write;
  logic [CLIENTS-1:0] client_hit   [4];

  always_comb begin
    client_valid = {halo_east_read, halo_west_read, clear_write, bottom_read, top_read, middle_read};
    client_write = {1'b0, 1'b0, 1'b1, 1'b0, 1'b0, 1'b0};
    client_bank[0] = middle_bank;
    client_addr[0] = middle_addr;
    client_bank[1] = top_bank;
    client_addr[1] = top_addr;
    client_bank[2] = bottom_bank;
    client_addr[2] = bottom_addr;
    client_bank[3] = clear_bank;
    client_addr[3] = clear_addr;
    client_bank[4] = {halo_row[0], 1'b0};
    client_addr[4] = {halo_row[5:1], 3'b000};
    client_bank[5] = {halo_row[0], 1'b1};
    client_addr[5] = {halo_row[5:1], 3'b111};
  end

  always_comb begin
    bank_ce   = '0;
    bank_we   = '0;
    bank_addr = '0;
    for (int bank = 0; bank < 4; bank++) begin
      for (int client = 0; client < CLIENTS; client++) begin
        client_hit[bank][client] = client_valid[client] && client_bank[client] == 2'(bank);
        if (client_hit[bank][client]) begin
          bank_ce[bank]          = 1'b1;
          bank_we[bank]          = client_write[client];
          bank_addr[8*bank +: 8] = bank_addr[8*bank +: 8] | client_addr[client];
        end
      end
    end
  end

  assign bank_wdata = '0;

  // ==========================================================================
  // Read data selection
  // ==========================================================================

  select_t [2:0] select_request;
  logic [3:0]    select_pipe [3][1:READ_LATENCY];
  logic [2:0]    halo_pipe   [1:READ_LATENCY];

  always_comb begin
    select_request[TOP]    = {top_bank, middle_column[1], middle_row == '0};
    select_request[MIDDLE] = {middle_bank, middle_column[1], 1'b0};
    select_request[BOTTOM] = {bottom_bank, bottom_column[1], bottom_row == 6'd63};
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_select_delay
    always_ff @(posedge clk) begin
      select_pipe[lane][1] <= select_request[lane];
      for (int stage = 2; stage <= READ_LATENCY; stage++)
        select_pipe[lane][stage] <= select_pipe[lane][stage-1];
    end
  end

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= READ_LATENCY; stage++)
        halo_pipe[stage] <= '0;
    end else begin
      halo_pipe[1] <= {halo_east_read, halo_west_read, halo_row[0]};
      for (int stage = 2; stage <= READ_LATENCY; stage++)
        halo_pipe[stage] <= halo_pipe[stage-1];
    end
  end

  // Word for each lane, and the second pixel of every word held two cycles
  logic [63:0] lane_word    [3];
  logic [31:0] upper_delay  [3][2];
  logic [31:0] lane_pixel   [3];
  logic [31:0] bottom_early;
  select_t [2:0] lane_select;

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_select
    assign lane_select[lane] = select_pipe[lane][READ_LATENCY];
    assign lane_word[lane]   = bank_word(bank_rdata, lane_select[lane].bank);
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_lane_pixel
    if (lane == MIDDLE) begin : g_centre_row
      always_comb
        lane_pixel[lane] = lane_select[lane].upper ? lane_word[lane][63:32] : lane_word[lane][31:0];
    end else begin : g_outer_row
      always_comb begin
        if (lane_select[lane].zero)
          lane_pixel[lane] = '0;
        else if (lane_select[lane].upper)
          lane_pixel[lane] = upper_delay[lane][1];
        else
          lane_pixel[lane] = lane_word[lane][31:0];
      end

      always_ff @(posedge clk) begin
        upper_delay[lane][0] <= lane_word[lane][63:32];
        upper_delay[lane][1] <= upper_delay[lane][0];
      end
    end
  end

  always_ff @(posedge clk)
    bottom_early <= lane_pixel[BOTTOM];

  // Halo words to the neighbours
  always_ff @(posedge clk) begin
    if (!rst_n) begin
      halo_w_valid <= 1'b0;
      halo_e_valid <= 1'b0;
    end else begin
      halo_w_valid <= halo_pipe[READ_LATENCY][1];
      halo_e_valid <= halo_pipe[READ_LATENCY][2];
    end
    if (halo_pipe[READ_LATENCY][1])
      halo_w_data <= bank_pixel(bank_rdata, {halo_pipe[READ_LATENCY][0], 1'b0}, 1'b0);
    if (halo_pipe[READ_LATENCY][2])
      halo_e_data <= bank_pixel(bank_rdata, {halo_pipe[READ_LATENCY][0], 1'b1}, 1'b1);
  end

  // ==========================================================================
  // Column streams and weights
  // ==========================================================================

  coded_t [2:0]    column_coded;
  depth_t [2:0]    column_centre;
  depth_t [2:0]    column_left;
  logic [13:0] coded_variance;
  logic [1:0]  coded_count;
  logic [13:0] centre_variance;
  logic [1:0]  centre_count;
  logic [16:0] centre_high;
  logic [17:0] centre_low;

  always_ff @(posedge clk) begin
    column_coded[TOP]    <= code_pixel(lane_pixel[TOP]);
    column_coded[MIDDLE] <= code_pixel(lane_pixel[MIDDLE]);
    column_coded[BOTTOM] <= code_pixel(bottom_early);
    coded_variance       <= lane_pixel[MIDDLE][15:2];
    coded_count          <= lane_pixel[MIDDLE][1:0];

    centre_variance <= coded_variance;
    centre_count    <= coded_count;

    // Consistency bounds, ready when this column becomes the centre
    centre_high <= {1'b0, column_coded[MIDDLE].rho} + {1'b0, consist};
    centre_low  <= {2'b00, column_coded[MIDDLE].rho} - {2'b00, consist};
  end

  for (genvar lane = 0; lane < 3; lane++) begin : g_column
    always_ff @(posedge clk) begin
      column_centre[lane] <= {column_coded[lane].valid, column_coded[lane].rho};
      column_left[lane]   <= column_centre[lane];
    end
  end

  // ==========================================================================
  // Halo stores
  // ==========================================================================

  logic [HALO_WRITE:1] west_event_pipe;
  logic [HALO_WRITE:1] east_event_pipe;
  coded_t              west_coded;
  coded_t              east_coded;
  weighted_t           west_weighted;
  weighted_t           east_weighted;
  partial_t            west_partial;
  partial_t            east_partial;
  halo_t [2:0]         west_store;
  halo_t [2:0]         east_store;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      west_event_pipe <= '0;
      east_event_pipe <= '0;
    end else begin
      west_event_pipe <= {west_event_pipe[HALO_WRITE-1:1], halo_east_event};
      east_event_pipe <= {east_event_pipe[HALO_WRITE-1:1], halo_west_event};
    end

    west_coded    <= code_pixel(halo_from_w_valid ? halo_from_w_data : 32'd0);
    east_coded    <= code_pixel(halo_from_e_valid ? halo_from_e_data : 32'd0);
    west_weighted <= {west_coded.valid, west_coded.rho, weight_value(west_coded.code)};
    east_weighted <= {east_coded.valid, east_coded.rho, weight_value(east_coded.code)};
    west_partial.valid  <= west_weighted.valid;
    west_partial.rho    <= west_weighted.rho;
    west_partial.weight <= west_weighted.weight;
    west_partial.rows   <= product_rows(west_weighted.weight, west_weighted.rho);
    east_partial.valid  <= east_weighted.valid;
    east_partial.rho    <= east_weighted.rho;
    east_partial.weight <= east_weighted.weight;
    east_partial.rows   <= product_rows(east_weighted.weight, east_weighted.rho);
  end

  // Rows y-1, y and y+1 of each neighbour edge column, shifted as row y+2
  // arrives. The west column is read only at column 0 and the east column
  // only at column 31, and each arrives between those uses.
  always_ff @(posedge clk) begin
    if (!rst_n || accept_start) begin
      west_store[0].valid <= 1'b0;
      west_store[1].valid <= 1'b0;
      west_store[2].valid <= 1'b0;
      east_store[0].valid <= 1'b0;
      east_store[1].valid <= 1'b0;
      east_store[2].valid <= 1'b0;
    end else begin
      if (west_event_pipe[HALO_WRITE]) begin
        west_store[0] <= west_store[1];
        west_store[1] <= west_store[2];
        west_store[2].valid   <= west_partial.valid;
        west_store[2].rho     <= west_partial.rho;
        west_store[2].weight  <= west_partial.weight;
        west_store[2].product <= west_partial.rows[65:33] + west_partial.rows[32:0];
      end
      if (east_event_pipe[HALO_WRITE]) begin
        east_store[0] <= east_store[1];
        east_store[1] <= east_store[2];
        east_store[2].valid   <= east_partial.valid;
        east_store[2].rho     <= east_partial.rho;
        east_store[2].weight  <= east_partial.weight;
        east_store[2].product <= east_partial.rows[65:33] + east_partial.rows[32:0];
      end
    end
  end

  // ==========================================================================
  // Window position
  // ==========================================================================

  // valid, first column, last column, last pixel
  logic [3:0] position_pipe [1:WINDOW_STAGE];

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      for (int stage = 1; stage <= WINDOW_STAGE; stage++)
        position_pipe[stage] <= '0;
    end else begin
      position_pipe[1] <= {middle_active, middle_column == '0, middle_column == 5'd31,
                           middle_index == 11'd2047};
      for (int stage = 2; stage <= WINDOW_STAGE; stage++)
        position_pipe[stage] <= position_pipe[stage-1];
    end
  end

  logic window_valid;
  logic window_first;
  logic window_last;
  logic window_final;

  assign {window_valid, window_first, window_last, window_final} = position_pipe[WINDOW_STAGE];

  // ==========================================================================
  // Consistency and products
  // ==========================================================================

  depth_t [7:0] neighbour;
  logic [7:0] neighbour_match;

  depth_t [2:0] west_depth;
  depth_t [2:0] east_depth;
  depth_t [2:0] right_depth;

  for (genvar lane = 0; lane < 3; lane++) begin : g_depth
    assign west_depth[lane]  = {west_store[lane].valid, west_store[lane].rho};
    assign east_depth[lane]  = {east_store[lane].valid, east_store[lane].rho};
    assign right_depth[lane] = {column_coded[lane].valid, column_coded[lane].rho};
  end

  always_comb begin
    neighbour[0] = window_first ? west_depth[TOP]    : column_left[TOP];
    neighbour[1] = column_centre[TOP];
    neighbour[2] = window_last  ? east_depth[TOP]    : right_depth[TOP];
    neighbour[3] = window_first ? west_depth[MIDDLE] : column_left[MIDDLE];
    neighbour[4] = window_last  ? east_depth[MIDDLE] : right_depth[MIDDLE];
    neighbour[5] = window_first ? west_depth[BOTTOM] : column_left[BOTTOM];
    neighbour[6] = column_centre[BOTTOM];
    neighbour[7] = window_last  ? east_depth[BOTTOM] : right_depth[BOTTOM];
  end

  for (genvar index = 0; index < 8; index++) begin : g_match
    assign neighbour_match[index] = neighbour[index].valid && {1'b0, neighbour[index].rho} <= centre_high &&
                                    $signed({2'b00, neighbour[index].rho}) >= $signed(centre_low);
  end

  logic [7:0]  window_match;
  logic [65:0] right_rows   [3];
  logic [32:0] product_pipe [3][2];
  logic [16:0] weight_pipe  [3][3];
  logic        match_valid;
  logic        match_first;
  logic        match_last;
  logic        match_final;
  logic        match_centre_valid;
  logic [13:0] match_variance;
  logic [1:0]  match_count;

  // The right column product stays in carry-save form for one cycle, then
  // joins the centre and left products (index 0 centre, 1 left).
  always_ff @(posedge clk) begin
    if (!rst_n)
      match_valid <= 1'b0;
    else
      match_valid <= window_valid;
    window_match <= neighbour_match;
    match_first  <= window_first;
    match_last   <= window_last;
    match_final  <= window_final;
    match_centre_valid <= column_centre[MIDDLE].valid;
    match_variance     <= centre_variance;
    match_count        <= centre_count;
  end

  // The weight of the right column is formed here, in front of its product
  for (genvar lane = 0; lane < 3; lane++) begin : g_product
    logic [16:0] right_weight;

    assign right_weight = weight_value(column_coded[lane].code);

    always_ff @(posedge clk) begin
      right_rows[lane]      <= product_rows(right_weight, column_coded[lane].rho);
      product_pipe[lane][0] <= right_rows[lane][65:33] + right_rows[lane][32:0];
      product_pipe[lane][1] <= product_pipe[lane][0];
      weight_pipe[lane][0]  <= right_weight;
      weight_pipe[lane][1]  <= weight_pipe[lane][0];
      weight_pipe[lane][2]  <= weight_pipe[lane][1];
    end
  end

  // ==========================================================================
  // Weighted sums
  // ==========================================================================

  logic [431:0] product_terms;
  logic [431:0] weight_terms;
  logic [2:0]  term_match    [3];
  logic [3:0]  match_total;
  logic [71:0] numerator_rows;
  logic [39:0] denominator_rows;
  logic [71:0] weight_rows;
  logic        sum_valid;
  logic        sum_final;
  logic        sum_keep;
  logic [13:0] sum_variance;
  logic [1:0]  sum_count;

  // Four product rows and three weights per lane, masked by the consistency
  // flags, halo columns substituted at the tile edges. The middle lane always
  // keeps its centre term.
  assign term_match[TOP]    = {window_match[0], window_match[1], window_match[2]};
  assign term_match[MIDDLE] = {window_match[3], 1'b1,            window_match[4]};
  assign term_match[BOTTOM] = {window_match[5], window_match[6], window_match[7]};

  for (genvar lane = 0; lane < 3; lane++) begin : g_terms
    logic [32:0] left_product;
    logic [16:0] left_weight;
    logic [65:0] right_product;
    logic [16:0] right_weight;

    assign left_product  = match_first ? west_store[lane].product : product_pipe[lane][1];
    assign left_weight   = match_first ? west_store[lane].weight  : weight_pipe[lane][2];
    assign right_product = match_last  ? {33'd0, east_store[lane].product} : right_rows[lane];
    assign right_weight  = match_last  ? east_store[lane].weight  : weight_pipe[lane][0];

    assign product_terms[144*lane      +: 36] = term_match[lane][2] ? 36'(left_product)          : '0;
    assign product_terms[144*lane + 36 +: 36] = term_match[lane][1] ? 36'(product_pipe[lane][0]) : '0;
    assign product_terms[144*lane + 72 +: 36] = term_match[lane][0] ? 36'(right_product[32:0])   : '0;
    assign product_terms[144*lane + 108 +: 36] = term_match[lane][0] ? 36'(right_product[65:33]) : '0;
    assign weight_terms[144*lane       +: 36] = term_match[lane][2] ? 36'(left_weight)           : '0;
    assign weight_terms[144*lane + 36  +: 36] = term_match[lane][1] ? 36'(weight_pipe[lane][1])  : '0;
    assign weight_terms[144*lane + 72  +: 36] = term_match[lane][0] ? 36'(right_weight)          : '0;
    assign weight_terms[144*lane + 108 +: 36] = '0;
  end

  always_comb begin
    weight_rows = reduce_rows(weight_terms);

    match_total = '0;
    for (int index = 0; index < 8; index++)
      match_total = match_total + 4'(window_match[index]);
  end

  always_ff @(posedge clk) begin
    if (!rst_n)
      sum_valid <= 1'b0;
    else
      sum_valid <= match_valid;
    sum_final        <= match_final;
    sum_keep         <= match_centre_valid && match_total >= min_neighbors;
    sum_variance     <= match_variance;
    sum_count        <= match_count;
    numerator_rows   <= reduce_rows(product_terms);
    denominator_rows <= {weight_rows[55:36], weight_rows[19:0]};
  end

  logic [35:0] numerator;
  logic [19:0] denominator;
  logic        divide_valid;
  logic [17:0] divide_tag;

  always_ff @(posedge clk) begin
    if (!rst_n)
      divide_valid <= 1'b0;
    else
      divide_valid <= sum_valid;
    numerator   <= numerator_rows[71:36] + numerator_rows[35:0];
    denominator <= denominator_rows[39:20] + denominator_rows[19:0];
    divide_tag  <= {sum_final, sum_keep, sum_variance, sum_count};
  end

  // ==========================================================================
  // Divide and output
  // ==========================================================================

  logic [15:0] quotient;
  logic [17:0] result_tag;

  dpr_divider #(
    .NUM_W          (36),
    .DEN_W          (20),
    .QUO_W          (16),
    .BITS_PER_STAGE (DIVIDER_BITS),
    .TAG_W          (18)
  ) u_divider (
    .clk         (clk),
    .rst_n       (rst_n),
    .in_valid    (divide_valid),
    .numerator   (numerator),
    .denominator (denominator),
    .in_tag      (divide_tag),
    .out_valid   (pix_valid),
    .quotient    (quotient),
    .out_tag     (result_tag)
  );

  assign pix_data       = result_tag[16] ? {quotient, result_tag[15:0]} : 32'd0;
  assign last_pixel_out = pix_valid && result_tag[17];

  // ==========================================================================
  // Assertions
  // ==========================================================================

  // Histories for the checks below; nothing else loads them, so synthesis
  // removes them.
  logic [READ_TO_PIXEL:1]        read_history;
  logic [dpr_pkg::REG_LATENCY:1] start_history;
  logic                          pix_valid_last;

  always_ff @(posedge clk) begin
    if (!rst_n) begin
      read_history   <= '0;
      start_history  <= '0;
      pix_valid_last <= 1'b0;
    end else begin
      read_history   <= {read_history[READ_TO_PIXEL-1:1], middle_active};
      start_history  <= {start_history[dpr_pkg::REG_LATENCY-1:1], accept_start};
      pix_valid_last <= pix_valid;
    end
  end

  // Every pixel leaves a fixed number of cycles after its centre read, and
  // at most 16 cycles after the macro read edge of that word, which is one
  // cycle after the request.
  always_ff @(posedge clk) begin
    if (rst_n) begin
      assert (MACRO_TO_PIXEL <= MAX_MACRO_TO_PIXEL);
      assert (!pix_valid || read_history[READ_TO_PIXEL]);
      assert (!pix_valid || pix_valid_last || start_history[dpr_pkg::REG_LATENCY]);
      assert (!(start && busy));
      for (int bank = 0; bank < 4; bank++)
        assert ((client_hit[bank] & (client_hit[bank] - 1'b1)) == '0);
    end
  end

endmodule
