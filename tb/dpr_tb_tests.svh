// ============================================================================
// dpr_tb_tests.svh : test sequences of the mastic_dpr testbench
// ============================================================================

// ============================================================================
// Model self-check
// ============================================================================

task automatic expect_word(string what, logic [31:0] got, int rho, int variance, int count);
  check(got == {16'(rho), 14'(variance), 2'(count)},
        $sformatf("model %s: %0d/%0d/%0d, expected %0d/%0d/%0d", what,
                  got[31:16], got[15:2], got[1:0], rho, variance, count));
endtask

task automatic model_self_check();
  dpr_config_t cfg;
  dpr_tile     tile;
  logic [31:0] word;
  int          tx;
  int          ty;
  bit          kept;

  // Identity pose, variance floor
  cfg  = default_config();
  kept = warp(cfg, make_record(70, 40, 1000, 50, 2), tx, ty, word);
  check(kept && tx == 70 && ty == 40, "model identity target");
  expect_word("identity", word, 1000, 50, 2);
  kept = warp(cfg, make_record(3, 9, 77, 0, 1), tx, ty, word);
  expect_word("variance floor", word, 77, 1, 1);
  check(!warp(cfg, make_record(128, 9, 77, 5, 1), tx, ty, word), "model keeps column 128");
  check(!warp(cfg, make_record(5, 64, 77, 5, 1), tx, ty, word), "model keeps row 64");
  check(!warp(cfg, make_record(5, 6, 77, 5, 0), tx, ty, word), "model keeps state 0");

  // Depth 4096: sixteen times zoom, q4 and variance saturate
  cfg.r22 = 16'd1024;
  kept = warp(cfg, make_record(65, 32, 100, 1, 3), tx, ty, word);
  check(kept && tx == 80 && ty == 32, $sformatf("model zoom target (%0d, %0d)", tx, ty));
  expect_word("zoom", word, 1600, 16383, 3);
  cfg.tz = -16'sd256;
  check(!warp(cfg, make_record(65, 32, 1, 1, 3), tx, ty, word), "model keeps Z 4095");

  // Merge in gain form
  expect_word("merge of 1-LSB variances", merge({16'd1000, 14'd1, 2'd1}, {16'd1010, 14'd1, 2'd1}), 1005, 1, 2);
  expect_word("merge", merge({16'd2000, 14'd30, 2'd1}, {16'd2100, 14'd10, 2'd3}), 2075, 7, 3);
  expect_word("merge downward", merge({16'd2100, 14'd10, 2'd1}, {16'd2000, 14'd30, 2'd2}), 2075, 7, 3);
  expect_word("disagree nearer", merge({16'd1000, 14'd1, 2'd1}, {16'd1100, 14'd1, 2'd1}), 1100, 1, 1);
  expect_word("disagree farther", merge({16'd1000, 14'd1, 2'd1}, {16'd900, 14'd1, 2'd2}), 1000, 1, 1);
  expect_word("empty pixel", merge('0, {16'd900, 14'd9, 2'd2}), 900, 9, 2);
  expect_word("agree at d*d = S<<8", merge({16'd1000, 14'd128, 2'd1}, {16'd1256, 14'd128, 2'd1}), 1128, 64, 2);
  expect_word("pair in stream order", merge(merge('0, {16'd5000, 14'd40, 2'd1}), {16'd5100, 14'd400, 2'd2}),
              5009, 37, 3);
  expect_word("pair swapped", merge(merge('0, {16'd5100, 14'd400, 2'd2}), {16'd5000, 14'd40, 2'd1}), 5009, 36, 3);

  // Regularizer weights and average
  tile = new();
  tile.pixel[10][10] = {16'd1000, 14'd1, 2'd1};
  tile.pixel[11][10] = {16'd1100, 14'd2, 2'd1};
  cfg = default_config();
  cfg.min_neighbors = 4'd1;
  expect_word("regularizer", tile.regularize(cfg, 10, 10), 1033, 1, 1);
  cfg.min_neighbors = 4'd2;
  check(tile.regularize(cfg, 10, 10) == '0, "model regularizer keeps a pixel with one neighbour");
  check(gain_table(0) == 4 && gain_table(64) == 512 && gain_table(127) == 1020 && gain_table(77) == 773 &&
        log_code(30) == 39 && log_code(10) == 26 && log_code(1) == 0, "model gain table and log code");
  check(weight(3) == 21845 && weight(0) == 65536 && weight(7) == 37449 >> 2, "model weight table");
endtask

// ============================================================================
// Shared sequences
// ============================================================================

function automatic void workload_beats(output logic [255:0] beats [$]);
  beats.delete();
  for (int beat = 0; beat < TILE_BEATS; beat++) begin
    logic [255:0] data;
    for (int slot = 0; slot < 4; slot++) begin
      int part;
      part = (slot + beat) % 4;
      data[64*slot +: 64] = random_pixel_record(PART_COLUMNS * part + beat % PART_COLUMNS, beat / PART_COLUMNS);
    end
    beats.push_back(data);
  end
endfunction

function automatic longint scatter_cycles();
  return done_first_egress - L_DRAIN - done_first_accept;
endfunction

// One-beat tile that produces no update
function automatic void empty_tile(output logic [255:0] beats [$]);
  logic [255:0] beat;
  beats.delete();
  beat = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
  for (int slot = 0; slot < 4; slot++)
    beat[64*slot + 62 +: 2] = 2'd0;
  beats.push_back(beat);
endfunction

// Small tile of random in-tile records
function automatic void short_tile(output logic [255:0] beats [$], input int length);
  random_tile(beats, length);
endfunction

// Shifts every target by a few columns, so that the wrong set shows
function automatic dpr_config_t shifted_config(int shift);
  dpr_config_t cfg;
  cfg          = default_config();
  cfg.origin_x = 12'(shift);
  cfg.consist  = 16'(100 + shift);
  return cfg;
endfunction

task automatic run_tile(dpr_config_t cfg, logic [255:0] beats [$], int max_gap = 0, int gap_percent = 0);
  send_tile(beats, max_gap, gap_percent);
  arm(cfg);
  wait_drained();
endtask

// ============================================================================
// 1. Workload
// ============================================================================

task automatic test_workload();
  logic [255:0] beats [$];
  longint       cycles;
  longint       records;
  realtime      scatter_end;

  arm(default_config());
  workload_beats(beats);
  send_tile(beats);
  wait_drained();

  records     = 4 * TILE_BEATS;
  cycles      = scatter_cycles();
  scatter_end = done_first_egress_time - L_DRAIN * period_ns * 1ns;
  check(done_stalls == 0, $sformatf("workload ingress stalled for %0d cycles", done_stalls));
  check(done_last_egress - done_first_egress + 1 == TILE_BEATS, "workload drain length");
  $display("FIGURE scatter_records_per_kilocycle %0d", records * 1000 / cycles);
  $display("FIGURE drain_cycles %0d", done_last_egress - done_first_egress + 1);
  $display("FIGURE scatter_start_ns %0.3f", done_first_time / 1ns);
  $display("FIGURE scatter_end_ns %0.3f", scatter_end / 1ns);
  check_tile_count("after the workload");
endtask

// ============================================================================
// 2. Hazards
// ============================================================================

// Identity pose with random thresholds
function automatic dpr_config_t identity_config();
  dpr_config_t cfg;
  cfg               = default_config();
  cfg.consist       = 16'(random_range(20, 400));
  cfg.min_neighbors = 4'(random_range(0, 3));
  return cfg;
endfunction

// Pixel of partition part at local column, row
function automatic logic [63:0] hazard_record(int part, int column, int row);
  return make_record(PART_COLUMNS * part + column, row, 20000 + random_range(0, 80),
                     random_range(200, 3000), random_range(1, 3));
endfunction

// Pipeline fill of a full-rate tile, measured on a short workload tile
longint scatter_overhead = 0;

task automatic measure_scatter_overhead();
  logic [255:0] beats [$];
  workload_beats(beats);
  beats = beats[0:127];
  arm(identity_config());
  send_tile(beats);
  wait_drained();
  scatter_overhead = scatter_cycles() - done_beats;
  note($sformatf("scatter of %0d full-rate beats took %0d cycles", done_beats, scatter_cycles()));
  check(done_stalls == 0 && scatter_overhead < 100, "full-rate reference tile stalled");
endtask

task automatic check_full_rate(string what);
  check(done_stalls == 0, $sformatf("%s: ingress stalled for %0d cycles", what, done_stalls));
  check(scatter_cycles() <= done_beats + scatter_overhead + 4,
        $sformatf("%s: scatter took %0d cycles for %0d beats", what, scatter_cycles(), done_beats));
endtask

// Crossbar order on one pixel. (5000, 40, 1) then (5100, 400, 2) fuse to
// 5009/37/3, and the swapped order gives 5009/36/3.
localparam logic [31:0] PAIR_IN_ORDER = 32'h1391_0097;
localparam logic [31:0] PAIR_SWAPPED  = 32'h1391_0093;

function automatic logic [63:0] filler_record(bit dropped);
  if (dropped)
    return make_record(random_range(128, 4095), random_range(0, 63), 20000, 100, random_range(1, 3));
  return {2'd0, 30'($urandom), 32'($urandom)};
endfunction

// Beat 0 sends slots 0 to held into partition hold_part, so lane held is
// granted last. After empties beats without an update, lane held updates
// (x, y) and lane other follows in the same beat or, with next_beat, in the
// one after. A lane whose head is an empty entry still holds back every
// later beat, because its next entry may update the same pixel.
function automatic void order_beats(output logic [255:0] beats [$], input int held, int empties, int other,
                                    bit next_beat, bit dropped, int hold_part, int x, int y, bit swap);
  logic [255:0] data;
  logic [63:0]  first;
  logic [63:0]  second;
  first  = swap ? make_record(x, y, 5100, 400, 2) : make_record(x, y, 5000, 40, 1);
  second = swap ? make_record(x, y, 5000, 40, 1) : make_record(x, y, 5100, 400, 2);
  beats.delete();

  // Contention
  for (int slot = 0; slot < 4; slot++)
    data[64*slot +: 64] = slot <= held ?
                          make_record(PART_COLUMNS * hold_part + 8 + 5 * slot, 5 + 4 * slot, 3000, 50, 1) :
                          filler_record(dropped);
  beats.push_back(data);

  // Empty entries
  for (int beat = 0; beat < empties; beat++) begin
    for (int slot = 0; slot < 4; slot++)
      data[64*slot +: 64] = filler_record(dropped);
    beats.push_back(data);
  end

  // Updates of (x, y)
  for (int slot = 0; slot < 4; slot++)
    data[64*slot +: 64] = slot == held ? first : (slot == other && !next_beat) ? second : filler_record(dropped);
  beats.push_back(data);
  if (next_beat) begin
    for (int slot = 0; slot < 4; slot++)
      data[64*slot +: 64] = slot == other ? second : filler_record(dropped);
    beats.push_back(data);
  end
endfunction

task automatic order_tile(string what, int held, int empties, int other, bit next_beat, bit dropped,
                          int hold_part, int x, int y, bit swap);
  logic [255:0] beats [$];
  dpr_config_t  cfg;
  logic [31:0]  word;
  logic [31:0]  expected;
  cfg               = default_config();
  cfg.min_neighbors = 4'd0;
  order_beats(beats, held, empties, other, next_beat, dropped, hold_part, x, y, swap);
  arm(cfg);
  send_tile(beats);
  wait_drained();
  word     = egress_beats[PART_COLUMNS * y + x % PART_COLUMNS][32 * (x / PART_COLUMNS) +: 32];
  expected = swap ? PAIR_SWAPPED : PAIR_IN_ORDER;
  check(word == expected, $sformatf("%s: pixel (%0d, %0d) leaves as %h, expected %h%s", what, x, y, word,
                                    expected, word == (swap ? PAIR_IN_ORDER : PAIR_SWAPPED) ?
                                    ", the updates were merged out of stream order" : ""));
endtask

task automatic crossbar_order();
  order_tile("lane 1 behind lane 0, then slots 1 and 2", 1, 1, 2, 1'b0, 1'b0, 1, 70, 2, 1'b0);
  order_tile("two dropped beats, then slots 1 and 3", 1, 2, 3, 1'b0, 1'b1, 0, 100, 33, 1'b1);
  order_tile("lane 2 behind two lanes, then slots 2 and 3", 2, 1, 3, 1'b0, 1'b0, 3, 50, 60, 1'b0);
  order_tile("lane 2 behind two lanes, then slot 0 a beat later", 2, 3, 0, 1'b1, 1'b0, 1, 20, 17, 1'b1);
  order_tile("lane 3 behind three lanes, then slot 0 a beat later", 3, 1, 0, 1'b1, 1'b0, 2, 77, 40, 1'b0);
  order_tile("lane 3 behind three lanes, dropped beats, then slot 1", 3, 2, 1, 1'b1, 1'b1, 0, 126, 0, 1'b1);
endtask

task automatic test_hazards();
  logic [255:0] beats [$];
  logic [255:0] data;
  longint       raster_cycles;

  // Runs first, from the reset state that the crossbar case assumes
  crossbar_order();
  measure_scatter_overhead();

  // R1: one unit sees one pixel, or both pixels of one word, every second
  // cycle while the other unit sees its own pixel in between
  beats.delete();
  for (int beat = 0; beat < 512; beat++) begin
    for (int slot = 0; slot < 4; slot++) begin
      int part;
      part = (slot + beat) % 4;
      if (beat % 2 == 1)
        data[64*slot +: 64] = hazard_record(part, 9, 5);
      else if (beat < 256 || beat % 4 == 0)
        data[64*slot +: 64] = hazard_record(part, 4, 6);
      else
        data[64*slot +: 64] = hazard_record(part, 6, 6);
    end
    beats.push_back(data);
  end
  arm(identity_config());
  send_tile(beats);
  wait_drained();
  check_full_rate("same pixel and same word at minimum spacing");

  // R3: every update of a partition into bank 0 at full input rate
  beats.delete();
  for (int beat = 0; beat < 256; beat++) begin
    for (int slot = 0; slot < 4; slot++)
      data[64*slot +: 64] = hazard_record((slot + beat) % 4, 2 * (beat % 16), 2 * ((beat / 16) % 32));
    beats.push_back(data);
  end
  arm(identity_config());
  send_tile(beats);
  wait_drained();
  check(scatter_cycles() <= 2 * done_beats + scatter_overhead + 16,
        $sformatf("one bank: scatter took %0d cycles for %0d beats", scatter_cycles(), done_beats));

  // R4: two, three and four records of one beat bound for one partition
  beats.delete();
  for (int beat = 0; beat < 384; beat++) begin
    int hot;
    int count;
    int others [$];
    hot   = random_range(0, 3);
    count = 2 + beat % 3;
    others.delete();
    for (int part = 0; part < 4; part++)
      if (part != hot)
        others.push_back(part);
    for (int slot = 0; slot < 4; slot++) begin
      if (slot < count)
        data[64*slot +: 64] = hazard_record(hot, random_range(10, 11), random_range(20, 21));
      else
        data[64*slot +: 64] = hazard_record(others[slot - count], random_range(0, 31), random_range(0, 63));
    end
    beats.push_back(data);
  end
  run_tile(default_config(), beats);

  // Coherent raster: whole beats bound for one partition, which fill the
  // update queues. The rate is taken between a short and a long tile, so
  // that the fixed fill and end-of-tile time cancels. The set is taken
  // before the first beat is sent, because the scatter time counts from the
  // first accepted beat and the number of register writes varies.
  for (int length = 64; length <= 256; length += 192) begin
    beats.delete();
    for (int beat = 0; beat < length; beat++) begin
      for (int slot = 0; slot < 4; slot++)
        data[64*slot +: 64] = hazard_record((beat / 64) % 4, (4 * beat + slot) % 32, ((4 * beat + slot) / 32) % 64);
      beats.push_back(data);
    end
    arm(identity_config());
    wait_arm_clear();
    send_tile(beats);
    wait_drained();
    if (length == 64)
      raster_cycles = scatter_cycles();
    else
      check(scatter_cycles() - raster_cycles <= 4 * (length - 64) + 8,
            $sformatf("coherent raster: %0d more beats took %0d more cycles", length - 64,
                      scatter_cycles() - raster_cycles));
  end

  // One pixel, and one bank, for every record of 256 beats
  for (int pattern = 0; pattern < 2; pattern++) begin
    beats.delete();
    for (int beat = 0; beat < 256; beat++) begin
      for (int slot = 0; slot < 4; slot++)
        data[64*slot +: 64] = pattern == 0 ? hazard_record(1, 7, 9) :
                              hazard_record(2, 2 * ((4 * beat + slot) % 16), 2 * (((4 * beat + slot) / 16) % 32));
      beats.push_back(data);
    end
    run_tile(identity_config(), beats);
  end
  check_tile_count("after the hazard tiles");
endtask

// ============================================================================
// 3. Boundary columns
// ============================================================================

task automatic test_boundary();
  logic [255:0] beats [$];
  dpr_config_t  cfg;

  for (int tile = 0; tile < 3; tile++) begin
    dense_tile(beats);
    send_tile(beats, 2, tile);
  end
  for (int tile = 0; tile < 3; tile++) begin
    cfg               = random_config(1);
    cfg.min_neighbors = 4'(random_range(1, 5));
    cfg.consist       = 16'(random_range(150, 700));
    arm(cfg);
  end
  wait_drained();
  check_tile_count("after the dense tiles");
endtask

// ============================================================================
// 4. End marker and buffer
// ============================================================================

task automatic test_marker();
  logic [255:0] beats [$];
  logic [255:0] data;
  int           accepted_before;
  int           completed_before;
  dpr_config_t  cfg;

  // R6: last beat empty, last beat outside the tile, last beat to one partition
  for (int variant = 0; variant < 4; variant++) begin
    random_tile(beats, 40);
    data = beats[$];
    for (int slot = 0; slot < 4; slot++) begin
      case (variant)
        0: data[64*slot + 62 +: 2] = 2'd0;
        1: data[64*slot +: 64] = make_record(random_range(128, 4095), random_range(0, 63), 20000, 100, 2);
        2: data[64*slot +: 64] = make_record(random_range(32, 63), random_range(0, 63), 20000 + slot, 100, 1);
        default: if (slot != 3) data[64*slot + 62 +: 2] = 2'd0;
      endcase
    end
    beats[beats.size() - 1] = data;
    run_tile(default_config(), beats);
  end

  // R28: tvalid held high while the drain stalls the buffer
  short_tile(beats, 20);
  send_tile(beats);
  random_tile(beats, 400);
  send_tile(beats);
  arm(default_config());
  cfg = random_config(1);
  arm(cfg);
  wait_drained();
  check(done_stalls > 0, "the second tile was never stalled by the drain");

  // R29: 128 one-beat tiles accepted during a drain
  short_tile(beats, 8);
  send_tile(beats);
  arm(default_config());
  wait_egress_start();
  completed_before = tiles_completed;
  accepted_before = accepted_beats;
  for (int tile = 0; tile < 128; tile++) begin
    short_tile(beats, 1);
    send_tile(beats);
  end
  wait_cycles(600);
  check(accepted_beats - accepted_before == 128 && egress_active,
        $sformatf("%0d of 128 one-beat tiles accepted during the drain", accepted_beats - accepted_before));
  // Only the first few are drained, to keep the run short. A core reset
  // then discards the rest, and the port must accept a new tile at once.
  for (int tile = 0; tile < 5; tile++)
    arm(cfg);
  while (tiles_completed < completed_before + 6)
    @(posedge clk);
  core_reset_pulse();
  flush_ingress();
  short_tile(beats, 12);
  send_tile(beats);
  wait_core_ready();
  armed_sets.delete();
  arm(random_config(1));
  wait_drained();
  check_tile_count("after the one-beat tiles");
endtask

// ============================================================================
// 5. Core reset
// ============================================================================

// Core reset with the input low for exactly the minimum length, asserted at
// the clk falling edge after `offset` clk rising edges
task automatic core_reset_at(int offset);
  repeat (offset) @(posedge clk);
  core_reset_pulse();
endtask

task automatic expect_after_core_reset(int completed_before, string when);
  logic [31:0] data;
  wait_core_ready();
  reg_read(REG_CTRL, data);
  check(!data[CTRL_ARM], $sformatf("ARM still set after a core reset %s", when));
  reg_read(REG_STATUS, data);
  check(!data[STATUS_SET_HELD] && !data[STATUS_BUSY],
        $sformatf("set held or busy after a core reset %s (STATUS %h)", when, data));
  check(tiles_completed == completed_before || when != "mid-drain",
        $sformatf("aborted tile completed after a core reset %s", when));
  check_tile_count($sformatf("after a core reset %s", when));
  armed_sets.delete();
  shadow_arm = 1'b0;
endtask

task automatic test_core_reset();
  logic [255:0] beats [$];
  logic [255:0] next_beats [$];
  logic [31:0]  data;
  dpr_config_t  cfg_a;
  dpr_config_t  cfg_b;
  int           completed;
  longint       accepted_base;

  // Mid-scatter, with the next set armed and records in every lane stage
  for (int offset = 0; offset < 3; offset++) begin
    cfg_a = random_config(1);
    arm(cfg_a);
    workload_beats(beats);
    send_tile(beats);
    cfg_b = shifted_config(offset + 1);
    accepted_base = accepted_beats;
    arm(cfg_b);
    while (accepted_beats - accepted_base < 300 + 7 * offset)
      @(posedge clk);
    completed = tiles_completed;
    core_reset_at(offset);
    flush_ingress();
    empty_tile(beats);
    send_tile(beats);
    reg_read(REG_CTRL, data);
    expect_after_core_reset(completed, "mid-scatter");
    for (int offset_reg = 'h10; offset_reg <= 'h5C; offset_reg += 4)
      reg_expect(8'(offset_reg), config_field(cfg_b, offset_reg), '1, "kept through a core reset");
    cfg_b.consist = 16'(offset);
    arm(cfg_b);
    wait_drained();
  end

  // Mid-drain with the next tile buffered; the resent tile takes a new set
  for (int offset = 0; offset < 2; offset++) begin
    short_tile(beats, 30);
    random_tile(next_beats, 90);
    send_tile(beats);
    send_tile(next_beats);
    arm(default_config());
    arm(shifted_config(3));
    wait_egress_start();
    wait_cycles(random_range(50, 1900));
    completed = tiles_completed;
    core_reset_at(offset);
    flush_ingress();
    send_tile(next_beats);
    expect_after_core_reset(completed, "mid-drain");
    arm(shifted_config(5 + offset));
    wait_drained();
  end

  // Each cycle of the ARM and take handshake
  for (int offset = 0; offset < 14; offset++) begin
    fork
      reg_write(REG_CTRL, shadow_ie | 32'h1);
      core_reset_at(offset);
    join
    expect_after_core_reset(tiles_completed, "during the take");
    if (offset % 2 == 0 || offset == 13) begin
      short_tile(beats, 4);
      run_tile(shifted_config(offset), beats);
    end
  end

  // Each cycle around the last egress beat, so the tile-count handshake
  for (int offset = -2; offset <= 5; offset++) begin
    short_tile(beats, 6);
    send_tile(beats);
    arm(random_config(1));
    wait_egress_start();
    wait_cycles(TILE_BEATS - 3 + offset);
    completed = tiles_completed;
    core_reset_pulse();
    expect_after_core_reset(completed, "near the last egress beat");
  end

  // Empty tile drains all-invalid, then a normal tile
  empty_tile(beats);
  run_tile(random_config(1), beats);
  random_tile(beats, 200);
  run_tile(random_config(1), beats);
  check_tile_count("at the end");
endtask

// ============================================================================
// 6. Control reset
// ============================================================================

task automatic expect_register_defaults(string when);
  dpr_config_t defaults;
  defaults = default_config();
  reg_expect(REG_CTRL, '0, '1, when);
  reg_expect(REG_STATUS, '0, 32'h0000_0371, when);
  reg_expect(REG_TILE_COUNT, '0, '1, when);
  reg_expect(REG_BIST_MAP, '0, '1, when);
  for (int offset = 'h10; offset <= 'h5C; offset += 4)
    reg_expect(8'(offset), config_field(defaults, offset), '1, when);
endtask

task automatic test_ctl_reset();
  logic [255:0] beats [$];
  logic [31:0]  data;
  dpr_config_t  cfg;
  bit           ok;
  longint       accepted_base;

  // Mid-drain: defaults return, the tile completes with its own set uncounted
  short_tile(beats, 60);
  run_tile(default_config(), beats);
  cfg = random_config(1);
  random_tile(beats, 300);
  send_tile(beats);
  arm(cfg);
  wait_egress_start();
  wait_cycles(500);
  ctl_reset_pulse();
  reg_read(REG_CTRL, data);
  expect_register_defaults("after a control reset mid-drain");
  wait_drained();
  check_tile_count("after the uncounted tile");

  // Mid-scatter
  accepted_base = accepted_beats;
  workload_beats(beats);
  send_tile(beats);
  arm(random_config(1));
  while (accepted_beats - accepted_base < 400)
    @(posedge clk);
  ctl_reset_pulse();
  uncounted_tiles = 1;
  reg_write(8'h58, 32'd77);
  shadow_cfg.consist = 16'd77;
  wait_drained();
  check_tile_count("after a control reset mid-scatter");

  // Each cycle of a write and of a read
  for (int offset = 0; offset < 8; offset++) begin
    fork
      begin
        axil_random = offset[0];
        if (offset < 4)
          axil_write(8'h58, 32'h1234, ok);
        else
          axil_read(8'h58, data, ok);
      end
      begin
        repeat (offset) @(posedge clk_ctl);
        ctl_reset_pulse();
      end
    join
    axil_random = 1'b0;
    reg_expect(8'h58, 32'd256, '1, "after a control reset during a transfer");
  end

  // Each cycle around the take and the tile-count handshakes; every set here
  // is the default one, so a set lost to the reset is simply armed again
  for (int offset = -2; offset <= 5; offset++) begin
    short_tile(beats, 3);
    send_tile(beats);
    if (offset == -2)
      arm(default_config());
    wait_egress_start();
    arm(default_config());
    wait_cycles(TILE_BEATS - 4 + offset);
    ctl_reset_pulse();
    wait_drained(20000);
    wait_cycles(60);
    check_tile_count("after a control reset near a tile end");

    // The set armed for the next tile may have been taken or lost
    armed_sets.delete();
    armed_sets.push_back(default_config());
    reg_read(REG_STATUS, data);
    if (!data[STATUS_SET_HELD])
      reg_write(REG_CTRL, 32'h1);
  end
  short_tile(beats, 2);
  send_tile(beats);
  wait_drained();
  check_tile_count("after the next tile");

  last_beat_in_reset();
endtask

// ctl_rst_n falls lead clk edges ahead of the last egress beat and stays low
// for the minimum length. From about 6 to 21 edges the core sees the tile
// end while its synchronized copy of the reset is still low.
task automatic ctl_reset_before_last_beat(int lead);
  longint last_beat;
  wait_egress_start();
  last_beat = egress_first_cycle + TILE_BEATS - 1;
  while (cycle < last_beat - lead)
    @(negedge clk);
  ctl_rst_n = 1'b0;
  repeat (2 * CTL_RESET_CYCLES) @(negedge clk);
  ctl_rst_n = 1'b1;
endtask

// Only the tile that runs through the reset goes uncounted
task automatic last_beat_in_reset();
  logic [255:0] beats [$];
  logic [31:0]  tile_ie;
  int           completed;
  string        when;
  int           leads [6] = '{6, 7, 10, 13, 17, 20};

  // Both ends of the band, and both clk_ctl phases
  tile_ie = 32'h1 << CTRL_TILE_IE;
  reg_write(REG_CTRL, tile_ie);
  shadow_ie = tile_ie;
  foreach (leads[index]) begin
    int lead;
    lead = leads[index];
    when = $sformatf("with the reset %0d cycles before the last beat", lead);

    // Tile in drain through the reset
    short_tile(beats, 4);
    send_tile(beats);
    arm(random_config(1));
    completed = tiles_completed;
    ctl_reset_before_last_beat(lead);
    wait (tiles_completed == completed + 1);
    reg_expect(REG_TILE_COUNT, '0, '1, $sformatf("TILE_COUNT %s", when));
    reg_expect(REG_STATUS, '0, 32'h1 << STATUS_TILE_IRQ, $sformatf("TILE_IRQ %s", when));

    // Next tile, counted with its interrupt
    reg_write(REG_CTRL, tile_ie);
    shadow_ie = tile_ie;
    short_tile(beats, 4);
    arm(shifted_config(lead % 8));
    send_tile(beats);
    wait (tiles_completed == completed + 2);
    wait_cycles(40);
    reg_expect(REG_TILE_COUNT, 32'd1, '1, $sformatf("TILE_COUNT of the next tile %s", when));
    reg_expect(REG_STATUS, 32'h1 << STATUS_TILE_IRQ, 32'h1 << STATUS_TILE_IRQ,
               $sformatf("TILE_IRQ of the next tile %s", when));
    check(irq, $sformatf("irq low after the next tile %s", when));
  end
  check_tile_count("after the tiles that ended inside a reset");
endtask


// ============================================================================
// 7. Both resets
// ============================================================================

task automatic test_both_resets();
  logic [255:0] beats [$];
  bit           ok;
  int           order;

  for (int round = 0; round < 6; round++) begin
    // Random start state: a tile in flight and a register write
    random_tile(beats, random_range(50, 600));
    send_tile(beats, 3, 20);
    arm(random_config(1));
    wait_cycles(random_range(0, 1500));
    order = round % 3;
    fork
      begin
        axil_random = 1'b1;
        axil_write(8'h10, $urandom, ok);
      end
      begin
        repeat (round) @(posedge clk_ctl);
        @(negedge clk);
        case (order)
          0: begin rst_n = 1'b0; ctl_rst_n = 1'b0; end
          1: begin rst_n = 1'b0; repeat (random_range(1, 9)) @(negedge clk); ctl_rst_n = 1'b0; end
          default: begin ctl_rst_n = 1'b0; repeat (random_range(1, 9)) @(negedge clk); rst_n = 1'b0; end
        endcase
        repeat (2 * CTL_RESET_CYCLES) @(negedge clk);
        if (round < 3) begin
          rst_n = 1'b1;
          repeat (random_range(0, 5)) @(negedge clk);
          ctl_rst_n = 1'b1;
        end else begin
          ctl_rst_n = 1'b1;
          repeat (random_range(0, 5)) @(negedge clk);
          rst_n = 1'b1;
        end
      end
    join
    axil_random = 1'b0;
    flush_ingress();
    armed_sets.delete();
    uncounted_tiles = 0;
    wait_core_ready();
    expect_register_defaults("after both resets");
    if (round % 2 == 0) begin
      empty_tile(beats);
      run_tile(random_config(1), beats);
    end else begin
      random_tile(beats, 100);
      run_tile(random_config(1), beats);
    end
    check_tile_count("after both resets and a tile");
  end
endtask

// ============================================================================
// 8. Registers
// ============================================================================

// Two transfers of one kind back to back, the second presented while the
// first response is held off for hold_cycles. The port must not take the
// second before the first response has been accepted.
task automatic overlapped_pair(bit write, logic [7:0] address [2], logic [31:0] data [2], int hold_cycles,
                               output logic [31:0] read_data [2]);
  bit address_done [2];
  bit data_done [2];
  int presented;
  int responded;
  int hold;
  int guard;

  wait (axil_requests.size() == 0 && axil_served == axil_next_ticket - 1);
  address_done = '{0, 0};
  data_done    = '{!write, !write};
  presented    = 0;
  responded    = 0;
  hold         = hold_cycles;
  guard        = 0;
  ctl_drive_point();

  while (responded < 2 && guard < 300) begin
    if (presented < 2) begin
      s_axil_awaddr = address[presented];
      s_axil_araddr = address[presented];
      s_axil_wdata  = data[presented];
      s_axil_wstrb  = 4'hF;
    end
    s_axil_awvalid = write && presented < 2 && !address_done[presented];
    s_axil_wvalid  = write && presented < 2 && !data_done[presented];
    s_axil_arvalid = !write && presented < 2 && !address_done[presented];
    s_axil_bready  = write && (responded > 0 || hold == 0);
    s_axil_rready  = !write && (responded > 0 || hold == 0);
    @(posedge clk_ctl);

    // Handshakes
    if (write && s_axil_bvalid && s_axil_bready)
      responded++;
    if (!write && s_axil_rvalid && s_axil_rready)
      read_data[responded++] = s_axil_rdata;
    if (presented < 2) begin
      if ((s_axil_awvalid && s_axil_awready) || (s_axil_arvalid && s_axil_arready))
        address_done[presented] = 1'b1;
      if (s_axil_wvalid && s_axil_wready)
        data_done[presented] = 1'b1;
      if (address_done[presented] && data_done[presented])
        presented++;
    end
    if (presented > 0 && hold > 0)
      hold--;
    guard++;
    @(negedge clk);
  end
  axil_idle();
  check(responded == 2, $sformatf("%0d of 2 overlapped %s completed", responded, write ? "writes" : "reads"));
endtask

task automatic overlapped_transfers();
  logic [7:0]  address [2];
  logic [31:0] data [2];
  logic [31:0] read_data [2];
  for (int round = 0; round < 6; round++) begin
    address = '{8'h58, 8'h34 + 8'(4 * (round % 3))};
    data    = '{32'($urandom), 32'($urandom)};
    overlapped_pair(1'b1, address, data, 2 + 5 * round, read_data);
    for (int index = 0; index < 2; index++)
      shadow_cfg = set_config_field(shadow_cfg, address[index], data[index]);
    overlapped_pair(1'b0, address, data, 3 + 5 * round, read_data);
    for (int index = 0; index < 2; index++)
      check(read_data[index] == config_field(shadow_cfg, address[index]),
            $sformatf("overlapped read of 0x%02h gives %h, expected %h", address[index], read_data[index],
                      config_field(shadow_cfg, address[index])));
  end
endtask

task automatic test_registers();
  logic [255:0] beats [$];
  logic [31:0]  data;
  logic [31:0]  value;
  logic [31:0]  mask;
  logic [3:0]   strobe;
  dpr_config_t  cfg_a;
  dpr_config_t  cfg_b;
  dpr_config_t  ignored;

  axil_random = 1'b1;

  // Reset values
  expect_register_defaults("at reset");
  reg_expect(REG_STATUS, 32'h0001_0000, '1, "STATUS at reset");

  // Read-write fields with byte strobes
  for (int offset = 'h10; offset <= 'h5C; offset += 4) begin
    for (int trial = 0; trial < 2; trial++) begin
      value  = $urandom;
      strobe = trial == 0 ? 4'hF : 4'($urandom);
      mask   = config_field('1, offset);
      reg_read(8'(offset), data);
      for (int byte_index = 0; byte_index < 4; byte_index++)
        if (strobe[byte_index])
          data[8*byte_index +: 8] = value[8*byte_index +: 8];
      reg_write(8'(offset), value, strobe);
      shadow_cfg = set_config_field(shadow_cfg, offset, data & mask);
      reg_expect(8'(offset), data & mask, '1, "after a write");
    end
  end

  // Read-only registers, address bits [1:0], unmapped offsets
  reg_write(REG_TILE_COUNT, 32'hFFFF_FFFF);
  reg_write(REG_BIST_MAP, 32'hFFFF_FFFF);
  reg_write(REG_STATUS, 32'hFFFF_FCFF);
  reg_expect(REG_TILE_COUNT, '0, '1, "TILE_COUNT after a write");
  reg_expect(REG_BIST_MAP, '0, '1, "BIST_MAP after a write");
  reg_expect(REG_STATUS, 32'h0001_0000, '1, "STATUS after a write");
  reg_expect(8'h13, config_field(shadow_cfg, 'h10), '1, "R00 at byte address 0x13");
  reg_write(8'h60, 32'hFFFF_FFFF);
  reg_write(8'hFC, 32'hFFFF_FFFF);
  reg_expect(8'h60, '0, '1, "unmapped 0x60");
  reg_expect(8'hFC, '0, '1, "unmapped 0xFC");
  reg_write(REG_CTRL, 32'hFFFF_FFFC);
  reg_expect(REG_CTRL, 32'h0000_0300, '1, "CTRL enables");
  reg_write(REG_CTRL, '0);

  // Next address presented while a response is held off
  overlapped_transfers();

  // ARM lock-out: a set is held with no tile, so the next ARM stays set
  cfg_a = random_config(1);
  arm(cfg_a);
  wait_arm_clear();
  cfg_b = shifted_config(7);
  arm(cfg_b);
  reg_expect(REG_CTRL, 32'h1, 32'h1, "ARM while a set is held");
  reg_expect(REG_STATUS, 32'h3, 32'h7, "ARMED and SET_HELD");
  ignored = random_config(2);
  for (int offset = 'h10; offset <= 'h5C; offset += 4)
    reg_write(8'(offset), config_field(ignored, offset));
  for (int offset = 'h10; offset <= 'h5C; offset += 4)
    reg_expect(8'(offset), config_field(cfg_b, offset), '1, "set register written while armed");

  // Tile interrupt, enabled, then cleared
  reg_write(REG_CTRL, 32'h0000_0100);
  shadow_ie = 32'h0000_0100;
  random_tile(beats, 80);
  send_tile(beats, 2, 30);
  wait_drained();
  wait_cycles(40);
  reg_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "TILE_IRQ after a tile");
  check(irq, "irq low with TILE_IRQ and TILE_IE");
  reg_write(REG_STATUS, 32'h0000_0000);
  reg_expect(REG_STATUS, 32'h0000_0100, 32'h0000_0100, "TILE_IRQ after writing 0");
  reg_write(REG_CTRL, 32'h0);
  shadow_ie = '0;
  wait_cycles(8);
  check(!irq, "irq high with TILE_IE clear");
  reg_write(REG_CTRL, 32'h0000_0100);
  shadow_ie = 32'h0000_0100;
  reg_write(REG_STATUS, 32'h0000_0100);
  reg_expect(REG_STATUS, 32'h0, 32'h0000_0300, "TILE_IRQ after W1C");
  wait_cycles(8);
  check(!irq, "irq high after W1C");

  // The set armed while locked is taken after the drain. A set written
  // during the next tile must not reach it.
  wait_arm_clear();
  random_tile(beats, 300);
  send_tile(beats);
  wait_cycles(100);
  write_config(random_config(1));
  wait_drained();
  check_tile_count("after two tiles");

  // Refused BIST gives BIST_IRQ on irq
  reg_write(REG_CTRL, 32'h0000_0200);
  shadow_ie = 32'h0000_0200;
  random_tile(beats, 10);
  send_tile(beats);
  wait_cycles(60);
  reg_write(REG_CTRL, 32'h0000_0202);
  wait_cycles(100);
  reg_expect(REG_CTRL, 32'h0000_0200, 32'h0000_0302, "BIST_REQ after a refusal");
  reg_expect(REG_STATUS, 32'h0000_0240, 32'h0000_0270, "BIST_REFUSED and BIST_IRQ");
  check(irq, "irq low with BIST_IRQ and BIST_IE");
  reg_write(REG_STATUS, 32'h0000_0200);
  reg_expect(REG_STATUS, 32'h0, 32'h0000_0200, "BIST_IRQ after W1C");
  arm(random_config(1));
  wait_drained();

  // Configuration before the first tile after a core reset
  core_reset_pulse();
  wait_core_ready();
  armed_sets.delete();
  random_tile(beats, 50);
  run_tile(random_config(1), beats);

  // Across a control reset between tiles
  ctl_reset_pulse();
  expect_register_defaults("after a control reset between tiles");
  random_tile(beats, 50);
  run_tile(random_config(1), beats);
  check_tile_count("after the control reset");
endtask

// ============================================================================
// 9. Arithmetic extremes
// ============================================================================

task automatic arith_tile(dpr_config_t cfg, logic [63:0] records [$]);
  logic [255:0] beats [$];
  logic [255:0] data;
  while (records.size() % 4 != 0)
    records.push_back('0);
  beats.delete();
  for (int index = 0; index < records.size(); index += 4) begin
    for (int slot = 0; slot < 4; slot++)
      data[64*slot +: 64] = records[index + slot];
    beats.push_back(data);
  end
  run_tile(cfg, beats);
endtask

// Source coordinate that the pose moves onto tile coordinate target, from
// the first-order form of the warp with R00 = R11 = 1 and TZ = 0
function automatic int source_coordinate(int target, int centre, int offset_term, int translation, int rho,
                                         int depth_term);
  longint camera;
  camera = longint'(target - centre) * depth_term / 128 - 4 * longint'(offset_term) -
           longint'(translation) * rho / 256;
  return int'(camera / 128) + centre;
endfunction

// Large translation and offset terms with rho near full scale, so that the
// high bits of every depth-row product decide where a record lands
task automatic far_translation_tile(int low_tx, int high_tx, int offset_x);
  dpr_config_t cfg;
  logic [63:0] records [$];
  logic [63:0] record;
  logic [31:0] word;
  int          tx;
  int          ty;
  int          rho;
  int          u;
  int          v;
  int          tries;

  cfg               = default_config();
  cfg.tx            = 16'(random_range(low_tx, high_tx));
  cfg.ty            = 16'(random_range(-1500, 0));
  cfg.r02           = 16'(offset_x);
  cfg.r12           = 16'(random_range(-2000, 0));
  cfg.r22           = 16'(random_range(16384, 32767));
  cfg.min_neighbors = 4'd0;
  records.delete();
  tries = 0;
  while (records.size() < 64 && tries < 2000) begin
    tries++;
    rho = random_range(0, 7) == 0 ? random_range(1, 65535) : random_range(49152, 65535);
    u   = source_coordinate(random_range(0, TILE_WIDTH - 1), 64, signed_value(cfg.r02),
                            signed_value(cfg.tx), rho, unsigned_value(cfg.r22)) + random_range(-1, 1);
    v   = source_coordinate(random_range(0, TILE_HEIGHT - 1), 32, signed_value(cfg.r12),
                            signed_value(cfg.ty), rho, unsigned_value(cfg.r22)) + random_range(-1, 1);
    if (u < 0 || u > 4095 || v < 0 || v > 4095)
      continue;
    record = make_record(u, v, rho, random_range(1, 16383), random_range(1, 3));
    if (warp(cfg, record, tx, ty, word))
      records.push_back(record);
  end
  check(records.size() == 64, $sformatf("only %0d far-translation records land in the tile (TX %0d)",
                                        records.size(), signed_value(cfg.tx)));
  arith_tile(cfg, records);
endtask

task automatic test_arith();
  dpr_config_t cfg;
  logic [63:0] records [$];
  int          tx;
  int          ty;
  logic [31:0] word;
  int          bound_differences [10] = '{1087, -1087, 1500, -1500, 2047, -2048, 2730, -2730, 2896, -2896};
  real         roll_degrees [3] = '{30.0, -53.0, 141.0};

  // Depth 4096 and below, behind the camera, coordinates past 12 bits
  cfg     = default_config();
  cfg.r22 = 16'd1024;
  cfg.tz  = -16'sd256;
  records.delete();
  for (int rho = 0; rho < 4; rho++)
    records.push_back(make_record(64 + rho, 32 + rho, rho, 1 + rho, 1));
  records.push_back(make_record(65, 33, 4096 + 300, 5, 2));
  records.push_back(make_record(4095, 32, 0, 5, 2));
  records.push_back(make_record(64, 4095, 0, 5, 2));
  records.push_back(make_record(64 - 4, 32 - 2, 0, 16383, 3));
  check(warp(cfg, make_record(64, 32, 0, 1, 1), tx, ty, word) &&
        !warp(cfg, make_record(64, 32, 1, 1, 1), tx, ty, word), "model Z 4096 kept, 4095 dropped");
  arith_tile(cfg, records);

  cfg     = default_config();
  cfg.r00 = -16'sd16384;
  cfg.r11 = -16'sd16384;
  cfg.r22 = -16'sd16384;
  records.delete();
  for (int index = 0; index < 8; index++)
    records.push_back(make_record(60 + index, 30, 1000, 10, 1));
  arith_tile(cfg, records);

  // New inverse depth just over 65535
  cfg     = default_config();
  cfg.r22 = 16'd4096;
  records.delete();
  records.push_back(make_record(64, 32, 16383, 7, 1));
  records.push_back(make_record(65, 32, 16384, 7, 1));
  records.push_back(make_record(66, 32, 12000, 1100, 2));
  records.push_back(make_record(67, 32, 100, 0, 3));
  arith_tile(cfg, records);

  // Far depth: q4 rounds to zero and the variance floor applies
  cfg     = default_config();
  cfg.r22 = 16'h7FFF;
  cfg.tz  = 16'h7FFF;
  records.delete();
  for (int index = 0; index < 8; index++)
    records.push_back(make_record(62 + index, 31 + index % 3, 60000 + index, 16383 - index, 1));
  arith_tile(cfg, records);

  // Large translation against rho near 65535
  far_translation_tile(-2000, -1000, 0);
  far_translation_tile(-1000, -1, 0);
  far_translation_tile(1, 500, -32768);
  far_translation_tile(-1500, 250, random_range(-32768, -16384));

  // Tile edges with nonzero origins, each origin bit set in one of them.
  // MIN_NEIGHBORS 0 lets every pixel that lands show at the egress.
  for (int setting = 0; setting < 3; setting++) begin
    int origin_x;
    int origin_y;
    case (setting)
      0:       begin origin_x = 1;     origin_y = 1;     end
      1:       begin origin_x = 'hAAA; origin_y = 'h555; end
      default: begin origin_x = 'h555; origin_y = 'hAAA; end
    endcase
    cfg               = default_config();
    cfg.origin_x      = 12'(origin_x);
    cfg.origin_y      = 12'(origin_y);
    cfg.min_neighbors = 4'd0;
    records.delete();
    records.push_back(make_record(origin_x - 1, origin_y + 9, 500, 4, 1));
    records.push_back(make_record(origin_x, origin_y + 9, 500, 4, 1));
    records.push_back(make_record(origin_x + 127, origin_y + 9, 500, 4, 1));
    records.push_back(make_record(origin_x + 128, origin_y + 9, 500, 4, 1));
    records.push_back(make_record(origin_x + 9, origin_y - 1, 500, 4, 1));
    records.push_back(make_record(origin_x + 9, origin_y, 500, 4, 1));
    records.push_back(make_record(origin_x + 9, origin_y + 63, 500, 4, 1));
    records.push_back(make_record(origin_x + 9, origin_y + 64, 500, 4, 1));
    for (int part = 0; part < 4; part++)
      records.push_back(make_record(origin_x + PART_COLUMNS * part + 16, origin_y + 40, 600 + part, 9, 2));
    records.push_back(make_record(4095, 4095, 500, 4, 1));
    arith_tile(cfg, records);
  end

  // Large rolls about the optical axis through the tile centre, with
  // in-plane rotation terms of either sign up to 0.8. The other tests use
  // near-identity poses only.
  foreach (roll_degrees[index]) begin
    real angle;
    angle             = roll_degrees[index] * 3.141592653589793 / 180.0;
    cfg               = default_config();
    cfg.r00           = 16'($rtoi($floor(16384.0 * $cos(angle) + 0.5)));
    cfg.r01           = 16'($rtoi($floor(-16384.0 * $sin(angle) + 0.5)));
    cfg.r10           = 16'($rtoi($floor(16384.0 * $sin(angle) + 0.5)));
    cfg.r11           = cfg.r00;
    cfg.min_neighbors = 4'd0;
    records.delete();
    while (records.size() < 96) begin
      int u;
      int v;
      u = random_range(34, 94);
      v = random_range(2, 62);
      if ((u - 64) * (u - 64) + (v - 32) * (v - 32) <= 900)
        records.push_back(make_record(u, v, 20000 + random_range(0, 400), random_range(1, 8000), random_range(1, 3)));
    end
    arith_tile(cfg, records);
  end

  // Merge extremes on pixels with no neighbours, MIN_NEIGHBORS 0
  cfg               = default_config();
  cfg.min_neighbors = 4'd0;
  records.delete();
  records.push_back(make_record(10, 10, 3000, 1, 1));
  records.push_back(make_record(10, 10, 3017, 1, 1));
  records.push_back(make_record(20, 10, 3000, 128, 1));
  records.push_back(make_record(20, 10, 3256, 128, 1));
  records.push_back(make_record(30, 10, 3000, 128, 1));
  records.push_back(make_record(30, 10, 3257, 128, 1));
  records.push_back(make_record(40, 10, 3000, 100, 1));
  records.push_back(make_record(40, 10, 3000 + 255, 154, 2));
  records.push_back(make_record(50, 10, 3000, 100, 2));
  records.push_back(make_record(50, 10, 3000 - 255, 154, 1));
  records.push_back(make_record(60, 10, 3000, 8000, 3));
  records.push_back(make_record(60, 10, 2000, 8383, 3));
  records.push_back(make_record(70, 10, 65535, 16383, 3));
  records.push_back(make_record(70, 10, 0, 16383, 3));
  records.push_back(make_record(80, 10, 0, 1, 1));
  records.push_back(make_record(80, 10, 0, 1, 1));
  records.push_back(make_record(90, 10, 30000, 16383, 3));
  records.push_back(make_record(90, 10, 30500, 16383, 3));
  records.push_back(make_record(100, 10, 3000, 16383, 1));
  records.push_back(make_record(100, 10, 3100, 1, 1));
  records.push_back(make_record(110, 10, 3000, 1, 1));
  records.push_back(make_record(110, 10, 3050, 16383, 1));
  records.push_back(make_record(120, 10, 3000, 40, 1));
  records.push_back(make_record(120, 10, 3010, 41, 1));

  // Agreement bound at differences of 1024 and more, on both merge units of
  // every partition. On row 13 d * d exceeds S << 8 by at most 256, and on
  // row 16 the pair just agrees.
  foreach (bound_differences[index]) begin
    int difference;
    int sum;
    int column;
    difference = bound_differences[index];
    for (int side = 0; side < 2; side++) begin
      sum = (difference * difference + 255) / 256 - 1 + side;
      for (int part = 0; part < 4; part++) begin
        column = PART_COLUMNS * part + 2 + 3 * index;
        records.push_back(make_record(column, 13 + 3 * side, 30000, sum / 2, 1));
        records.push_back(make_record(column, 13 + 3 * side, 30000 + difference, sum - sum / 2, 2));
      end
    end
  end
  arith_tile(cfg, records);

  // Neighbour thresholds on one dense patch
  for (int setting = 0; setting < 6; setting++) begin
    cfg = default_config();
    case (setting)
      0: cfg.min_neighbors = 4'd8;
      1: cfg.min_neighbors = 4'd9;
      2: cfg.min_neighbors = 4'd15;
      3: cfg.min_neighbors = 4'(random_range(10, 14));
      4: begin cfg.consist = 16'd0; cfg.min_neighbors = 4'd1; end
      default: begin cfg.consist = 16'hFFFF; cfg.min_neighbors = 4'd8; end
    endcase
    records.delete();
    for (int y = 0; y < 5; y++)
      for (int x = 30; x < 35; x++)
        records.push_back(make_record(x, y + 20, 4000 + (x % 2) * 2 + (y == 2 ? 0 : 1),
                                      random_range(1, 16383), 1 + (x + y) % 3));
    for (int y = 0; y < 3; y++)
      for (int x = 94; x < 98; x++)
        records.push_back(make_record(x, y, 4000, 1 + x, 2));
    arith_tile(cfg, records);
  end
endtask

// ============================================================================
// 10. Memory BIST
// ============================================================================

localparam string BANK_FAULT    = "u_part2.g_bank[1].u_bank.u_macro";
localparam string INGRESS_FAULT = "g_buffer[3].u_regfile.u_macro";

function automatic void inject_fault(string macro, int bit_index, bit value, int word, int aggressor);
  dpr_fault_pkg::stuck_macro   = macro;
  dpr_fault_pkg::stuck_bit     = bit_index;
  dpr_fault_pkg::stuck_value   = value;
  dpr_fault_pkg::stuck_word    = word;
  dpr_fault_pkg::coupling_word = aggressor;
endfunction

task automatic run_bist(logic [31:0] expect_status, logic [31:0] expect_map, string what,
                        logic [255:0] waiting [$] = {});
  logic [31:0] data;
  longint      request_cycle;
  longint      running_seen;
  bit          running;
  int          accepted_before;

  reg_write(REG_CTRL, 32'h0000_0202);
  send_tile(waiting);
  request_cycle = cycle;
  accepted_before = accepted_beats;
  running_seen = cycle;
  running = 1'b1;
  for (int attempt = 0; attempt < 3000 && running; attempt++) begin
    wait_cycles(40);
    reg_read(REG_STATUS, data);
    running = data[STATUS_BIST_RUN] || !data[STATUS_CORE_READY];
    if (running)
      running_seen = cycle;
  end
  check(!running, $sformatf("%s: BIST never ended", what));
  reg_read(REG_CTRL, data);
  check(!data[CTRL_BIST_REQ], $sformatf("%s: BIST_REQ still set", what));
  reg_expect(REG_STATUS, expect_status, 32'h0000_0270, $sformatf("%s: STATUS", what));
  reg_expect(REG_BIST_MAP, expect_map, '1, $sformatf("%s: BIST_MAP", what));
  foreach (accept_log[index])
    if (accept_log[index] > request_cycle && accept_log[index] < running_seen)
      check(0, $sformatf("%s: beat accepted during BIST at cycle %0d", what, accept_log[index]));
  reg_write(REG_STATUS, 32'h0000_0200);
endtask

task automatic test_bist();
  logic [255:0] beats [$];
  logic [31:0]  data;

  reg_write(REG_CTRL, 32'h0000_0200);
  shadow_ie = 32'h0000_0200;

  // Passing run with a beat waiting at the port, then the first tile
  random_tile(beats, 40);
  run_bist(32'h0000_0210, '0, "clean BIST", beats);
  arm(random_config(1));
  wait_drained();

  // Stuck bits in banks and in one ingress macro
  inject_fault(BANK_FAULT, 37, 1'b1, -1, -1);
  run_bist(32'h0000_0220, 32'h1 << (4 * 2 + 1), "bank stuck at 1");
  inject_fault("u_part0.g_bank[2].u_bank.u_macro", 12, 1'b0, 255, -1);
  run_bist(32'h0000_0220, 32'h1 << (4 * 0 + 2), "bank stuck at 0 in word 255");
  inject_fault(INGRESS_FAULT, 5, 1'b1, -1, -1);
  run_bist(32'h0000_0220, 32'h1 << (16 + 3), "ingress stuck at 1");
  inject_fault("g_buffer[1].u_regfile.u_macro", 40, 1'b0, 127, -1);
  run_bist(32'h0000_0220, 32'h1 << (16 + 1), "ingress stuck at 0 in word 127");

  // Coupling faults with the aggressor above the victim, which only the
  // descending March elements expose
  inject_fault("u_part2.g_bank[0].u_bank.u_macro", 9, 1'b0, 40, 201);
  run_bist(32'h0000_0220, 32'h1 << (4 * 2 + 0), "bank coupling fault");
  inject_fault("u_part3.g_bank[3].u_bank.u_macro", 63, 1'b0, 0, 254);
  run_bist(32'h0000_0220, 32'h1 << (4 * 3 + 3), "bank coupling fault into word 0");
  inject_fault("g_buffer[0].u_regfile.u_macro", 33, 1'b0, 5, 90);
  run_bist(32'h0000_0220, 32'h1 << 16, "ingress coupling fault");
  inject_fault("", 0, 1'b1, -1, -1);
  random_tile(beats, 40);
  run_tile(random_config(1), beats);

  // Refused with beats buffered, in scatter and in drain
  for (int phase = 0; phase < 3; phase++) begin
    if (phase == 0) begin
      random_tile(beats, 20);
      send_tile(beats);
      wait_cycles(60);
    end else begin
      workload_beats(beats);
      send_tile(beats);
      arm(random_config(1));
      if (phase == 2)
        wait_egress_start();
      else
        wait_cycles(300);
    end
    reg_write(REG_CTRL, 32'h0000_0202);
    wait_cycles(60);
    reg_expect(REG_CTRL, 32'h0, 32'h2, "BIST_REQ after a refusal");
    reg_expect(REG_STATUS, 32'h0000_0240, 32'h0000_0278, $sformatf("refused BIST in phase %0d", phase));
    reg_expect(REG_BIST_MAP, '0, '1, "BIST_MAP after a refusal");
    reg_write(REG_STATUS, 32'h0000_0200);
    if (phase == 0)
      arm(random_config(1));
    wait_drained();
  end

  // Control reset mid-BIST, then a tile on cleared banks
  reg_write(REG_CTRL, 32'h0000_0202);
  wait_cycles(900);
  ctl_reset_pulse();
  wait_cycles(4000);
  wait_core_ready();
  expect_register_defaults("after a control reset mid-BIST");
  random_tile(beats, 30);
  run_tile(random_config(1), beats);

  // Core reset mid-BIST
  reg_write(REG_CTRL, 32'h0000_0202);
  shadow_ie = 32'h0000_0200;
  wait_cycles(1500);
  core_reset_pulse();
  wait_core_ready();
  armed_sets.delete();
  reg_read(REG_STATUS, data);
  check(data[STATUS_BIST_IRQ] && !data[STATUS_BIST_RUN], $sformatf("STATUS after a core reset mid-BIST: %h", data));
  reg_expect(REG_CTRL, 32'h200, 32'h3FF, "CTRL after a core reset mid-BIST");
  reg_expect(REG_STATUS, 32'h0000_0200, 32'h0000_0270, "aborted BIST leaves no result");
  reg_expect(REG_BIST_MAP, '0, '1, "BIST_MAP after an aborted BIST");
  random_tile(beats, 30);
  run_tile(random_config(1), beats);
  check_tile_count("after the BIST runs");
endtask

// ============================================================================
// 11, 12. Random traffic
// ============================================================================

bit random_traffic_on = 1'b0;

task automatic register_traffic();
  logic [31:0] data;
  int          count_before;
  int          offset;
  while (random_traffic_on) begin
    repeat (random_range(5, 60)) @(posedge clk_ctl);
    offset = 4 * random_range(0, 31);
    count_before = tiles_counted;
    reg_read(8'(offset), data);
    if (offset >= 'h10 && offset <= 'h5C)
      check(data == config_field(shadow_cfg, offset), $sformatf("register 0x%02h reads %h", offset, data));
    else if (offset == REG_TILE_COUNT)
      check(int'(data) <= tiles_counted && int'(data) >= count_before - 1,
            $sformatf("TILE_COUNT %0d while %0d tiles completed", data, tiles_counted));
    else if (offset >= 'h60)
      check(data == 0, $sformatf("unmapped 0x%02h reads %h", offset, data));
    if (random_range(0, 3) == 0)
      reg_write(8'(4 * random_range(24, 63)), $urandom);
  end
endtask

task automatic test_random();
  logic [255:0] beats [$];
  int           tiles;

  axil_random = 1'b1;
  random_traffic_on = 1'b1;
  tiles = 7;
  fork
    register_traffic();
  join_none
  for (int tile = 0; tile < tiles; tile++) begin
    case (random_range(0, 3))
      0: random_tile(beats, random_range(1, 12));
      1: random_tile(beats, random_range(100, 700));
      2: dense_tile(beats);
      default: random_tile(beats, random_range(20, 200));
    endcase
    send_tile(beats, random_range(1, 6), random_range(0, 60));
  end
  for (int tile = 0; tile < tiles; tile++)
    arm(random_config(random_range(0, 3) == 0 ? 4 : 1));
  wait_drained(300000);
  random_traffic_on = 1'b0;
  wait_cycles(400);
  check_tile_count("after the random tiles");
endtask

// ============================================================================
// Run
// ============================================================================

bit test_started  = 1'b0;
bit test_finished = 1'b0;
bit known_test    = 1'b0;

// Each test runs in its own process, which keeps the generated code small
initial begin wait (test_started); if (test_name == "workload")    begin test_workload();    test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "hazards")     begin test_hazards();     test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "boundary")    begin test_boundary();    test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "marker")      begin test_marker();      test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "core_reset")  begin test_core_reset();  test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "ctl_reset")   begin test_ctl_reset();   test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "both_resets") begin test_both_resets(); test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "registers")   begin test_registers();   test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "arith")       begin test_arith();       test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "bist")        begin test_bist();        test_finished = 1'b1; end end
initial begin wait (test_started); if (test_name == "random")      begin test_random();      test_finished = 1'b1; end end

initial begin : main
  void'($value$plusargs("test=%s", test_name));
  void'($value$plusargs("seed=%d", seed));
  void'($urandom(seed));
  shadow_cfg = default_config();

  case (test_name)
    "core_reset":  watchdog_cycles = 90000;
    "ctl_reset":   watchdog_cycles = 90000;
    default:       watchdog_cycles = 60000;
  endcase
  fork
    begin
      repeat (watchdog_cycles) @(posedge clk);
      check(0, $sformatf("watchdog after %0d cycles", watchdog_cycles));
      finish_run();
    end
  join_none

  model_self_check();
  initial_reset();

  known_test = test_name inside {"workload", "hazards", "boundary", "marker", "core_reset", "ctl_reset",
                                 "both_resets", "registers", "arith", "bist", "random"};
  check(known_test, $sformatf("unknown test %s", test_name));
  test_started = 1'b1;
  wait (test_finished || !known_test);

  wait_drained();
  check(send_queue.size() == 0 && pending_tiles.size() == 0, "beats left unprocessed at the end");
  finish_run();
end
