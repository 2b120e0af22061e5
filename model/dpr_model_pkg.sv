// ============================================================================
// dpr_model_pkg.sv : bit-exact reference model of Mastic-DPR
// ============================================================================

package dpr_model_pkg;

  // ==========================================================================
  // Configuration set
  // ==========================================================================

  typedef struct packed {
    logic [15:0] r00;
    logic [15:0] r01;
    logic [15:0] r02;
    logic [15:0] r10;
    logic [15:0] r11;
    logic [15:0] r12;
    logic [15:0] r20;
    logic [15:0] r21;
    logic [15:0] r22;
    logic [15:0] tx;
    logic [15:0] ty;
    logic [15:0] tz;
    logic [15:0] focal;
    logic [15:0] focal_inv;
    logic [11:0] cx;
    logic [11:0] cy;
    logic [11:0] origin_x;
    logic [11:0] origin_y;
    logic [15:0] consist;
    logic [3:0]  min_neighbors;
  } dpr_config_t;

  localparam int TILE_WIDTH   = 128;
  localparam int TILE_HEIGHT  = 64;
  localparam int TILE_BEATS   = 2048;
  localparam int PART_COLUMNS = 32;

  function automatic dpr_config_t default_config();
    dpr_config_t cfg;
    cfg               = '0;
    cfg.r00           = 16'h4000;
    cfg.r11           = 16'h4000;
    cfg.r22           = 16'h4000;
    cfg.focal         = 16'h2000;
    cfg.focal_inv     = 16'h8000;
    cfg.cx            = 12'd64;
    cfg.cy            = 12'd32;
    cfg.consist       = 16'd256;
    cfg.min_neighbors = 4'd2;
    return cfg;
  endfunction

  // Register offset of each field of the set, and the value it reads back
  function automatic logic [31:0] config_field(dpr_config_t cfg, int offset);
    case (offset)
      'h10: return {16'd0, cfg.r00};
      'h14: return {16'd0, cfg.r01};
      'h18: return {16'd0, cfg.r02};
      'h1C: return {16'd0, cfg.r10};
      'h20: return {16'd0, cfg.r11};
      'h24: return {16'd0, cfg.r12};
      'h28: return {16'd0, cfg.r20};
      'h2C: return {16'd0, cfg.r21};
      'h30: return {16'd0, cfg.r22};
      'h34: return {16'd0, cfg.tx};
      'h38: return {16'd0, cfg.ty};
      'h3C: return {16'd0, cfg.tz};
      'h40: return {16'd0, cfg.focal};
      'h44: return {16'd0, cfg.focal_inv};
      'h48: return {20'd0, cfg.cx};
      'h4C: return {20'd0, cfg.cy};
      'h50: return {20'd0, cfg.origin_x};
      'h54: return {20'd0, cfg.origin_y};
      'h58: return {16'd0, cfg.consist};
      'h5C: return {28'd0, cfg.min_neighbors};
      default: return 32'd0;
    endcase
  endfunction

  function automatic dpr_config_t set_config_field(dpr_config_t cfg, int offset, logic [31:0] value);
    dpr_config_t result;
    result = cfg;
    case (offset)
      'h10: result.r00           = value[15:0];
      'h14: result.r01           = value[15:0];
      'h18: result.r02           = value[15:0];
      'h1C: result.r10           = value[15:0];
      'h20: result.r11           = value[15:0];
      'h24: result.r12           = value[15:0];
      'h28: result.r20           = value[15:0];
      'h2C: result.r21           = value[15:0];
      'h30: result.r22           = value[15:0];
      'h34: result.tx            = value[15:0];
      'h38: result.ty            = value[15:0];
      'h3C: result.tz            = value[15:0];
      'h40: result.focal         = value[15:0];
      'h44: result.focal_inv     = value[15:0];
      'h48: result.cx            = value[11:0];
      'h4C: result.cy            = value[11:0];
      'h50: result.origin_x      = value[11:0];
      'h54: result.origin_y      = value[11:0];
      'h58: result.consist       = value[15:0];
      'h5C: result.min_neighbors = value[3:0];
      default: ;
    endcase
    return result;
  endfunction

  // ==========================================================================
  // Helpers
  // ==========================================================================

  function automatic longint signed_value(logic [15:0] value);
    return longint'($signed(value));
  endfunction

  function automatic longint unsigned_value(logic [15:0] value);
    return longint'({48'd0, value});
  endfunction

  function automatic int msb(longint value);
    int index;
    index = -1;
    for (int bit_index = 0; bit_index < 63; bit_index++)
      if (value[bit_index])
        index = bit_index;
    return index;
  endfunction

  function automatic longint min_of(longint a, longint b);
    return (a < b) ? a : b;
  endfunction

  function automatic longint max_of(longint a, longint b);
    return (a > b) ? a : b;
  endfunction

  function automatic logic [63:0] make_record(int u, int v, int rho, int variance, int state);
    logic [63:0] record;
    record        = '0;
    record[11:0]  = 12'(u);
    record[27:16] = 12'(v);
    record[47:32] = 16'(rho);
    record[61:48] = 14'(variance);
    record[63:62] = 2'(state);
    return record;
  endfunction

  // ==========================================================================
  // Warp
  // ==========================================================================

  // Returns 1 when the record produces an update of pixel (tx, ty)
  function automatic bit warp(input dpr_config_t cfg, input logic [63:0] record,
                              output int tx, output int ty, output logic [31:0] word);
    longint u;
    longint v;
    longint rho;
    longint variance;
    longint state;
    longint du;
    longint dv;
    longint xn;
    longint yn;
    longint point [3];
    longint rotation [3][3];
    longint translation [3];
    longint q;
    longint rho2;
    longint xp;
    longint yp;
    longint column;
    longint row;
    longint q2;
    longint q4;
    longint var2;

    u        = longint'(record[11:0]);
    v        = longint'(record[27:16]);
    rho      = longint'(record[47:32]);
    variance = longint'(record[61:48]);
    state    = longint'(record[63:62]);
    tx       = 0;
    ty       = 0;
    word     = '0;
    if (state == 0)
      return 0;

    rotation[0][0] = signed_value(cfg.r00);
    rotation[0][1] = signed_value(cfg.r01);
    rotation[0][2] = signed_value(cfg.r02);
    rotation[1][0] = signed_value(cfg.r10);
    rotation[1][1] = signed_value(cfg.r11);
    rotation[1][2] = signed_value(cfg.r12);
    rotation[2][0] = signed_value(cfg.r20);
    rotation[2][1] = signed_value(cfg.r21);
    rotation[2][2] = signed_value(cfg.r22);
    translation[0] = signed_value(cfg.tx);
    translation[1] = signed_value(cfg.ty);
    translation[2] = signed_value(cfg.tz);

    // Normalized coordinates
    du = u - longint'(cfg.cx);
    dv = v - longint'(cfg.cy);
    xn = (du * unsigned_value(cfg.focal_inv)) >>> 8;
    yn = (dv * unsigned_value(cfg.focal_inv)) >>> 8;

    // Camera point
    for (int i = 0; i < 3; i++)
      point[i] = ((rotation[i][0] * xn + rotation[i][1] * yn) >>> 14)
               + (rotation[i][2] <<< 2)
               + ((translation[i] * rho) >>> 8);
    if (point[2] < 4096)
      return 0;

    // Depth ratio and new inverse depth
    q    = (64'sd1 <<< 32) / point[2];
    rho2 = (rho * q) >> 16;
    if (rho2 > 65535)
      return 0;

    // Projection into the tile
    xp     = (point[0] * q) >>> 16;
    yp     = (point[1] * q) >>> 16;
    column = ((unsigned_value(cfg.focal) * xp + (64'sd1 <<< 19)) >>> 20) + longint'(cfg.cx);
    row    = ((unsigned_value(cfg.focal) * yp + (64'sd1 <<< 19)) >>> 20) + longint'(cfg.cy);
    column = column - longint'(cfg.origin_x);
    row    = row - longint'(cfg.origin_y);
    if (column < 0 || column >= longint'(TILE_WIDTH) || row < 0 || row >= longint'(TILE_HEIGHT))
      return 0;

    // Variance by the fourth power of the depth ratio
    q2   = min_of((q * q) >> 16, (64'sd1 <<< 24) - 1);
    q4   = min_of((q2 * q2) >> 16, (64'sd1 <<< 30) - 1);
    var2 = max_of(1, min_of((variance * q4) >> 16, 16383));

    tx   = int'(column);
    ty   = int'(row);
    word = {rho2[15:0], var2[13:0], state[1:0]};
    return 1;
  endfunction

  // ==========================================================================
  // Merge
  // ==========================================================================

  // Log2 code in eighths of an octave, v at least 1
  function automatic longint log_code(longint value);
    longint exponent;
    exponent = longint'(msb(value));
    return 8 * exponent + ((value <<< 3) >> exponent) - 8;
  endfunction

  // Gain table, K[i] = round(1024 / (1 + 2^((64 - i) / 8)))
  function automatic longint gain_table(longint index);
    real ratio;
    ratio = 1024.0 / (1.0 + $pow(2.0, real'(64 - index) / 8.0));
    return longint'($floor(ratio + 0.5));
  endfunction

  function automatic logic [31:0] merge(logic [31:0] old_word, logic [31:0] update);
    longint rho_old;
    longint var_old;
    longint count_old;
    longint rho_new;
    longint var_new;
    longint count_new;
    longint difference;
    longint sum;
    longint delta;
    longint gain;
    longint rho_fused;
    longint var_fused;
    longint count_fused;

    rho_old   = longint'(old_word[31:16]);
    var_old   = longint'(old_word[15:2]);
    count_old = longint'(old_word[1:0]);
    rho_new   = longint'(update[31:16]);
    var_new   = longint'(update[15:2]);
    count_new = longint'(update[1:0]);

    if (count_old == 0)
      return update;

    difference = rho_new - rho_old;
    sum        = var_old + var_new;

    // Disagreement keeps the nearer depth
    if (difference * difference > (sum <<< 8))
      return (rho_new > rho_old) ? update : old_word;

    // Fusion with the gain read from the log-domain table
    delta       = min_of(63, max_of(-64, log_code(var_old) - log_code(var_new)));
    gain        = gain_table(delta + 64);
    rho_fused   = rho_old + ((gain * difference) >>> 10);
    var_fused   = max_of(1, (gain * var_new) >> 10);
    count_fused = min_of(3, count_old + count_new);
    return {rho_fused[15:0], var_fused[13:0], count_fused[1:0]};
  endfunction

  // ==========================================================================
  // Regularizer weight
  // ==========================================================================

  function automatic longint weight(longint variance);
    longint value;
    longint exponent;
    longint mantissa;
    longint table_entry;
    value    = max_of(1, variance);
    exponent = longint'(msb(value));
    mantissa = (value <<< 2) >> exponent;
    case (mantissa)
      4:       table_entry = 65536;
      5:       table_entry = 52428;
      6:       table_entry = 43690;
      default: table_entry = 37449;
    endcase
    return table_entry >> exponent;
  endfunction

  // ==========================================================================
  // Tile
  // ==========================================================================

  class dpr_tile;

    logic [31:0] pixel [TILE_WIDTH][TILE_HEIGHT];
    int          updates;
    int          dropped;

    function new();
      clear();
    endfunction

    function void clear();
      for (int x = 0; x < TILE_WIDTH; x++)
        for (int y = 0; y < TILE_HEIGHT; y++)
          pixel[x][y] = '0;
      updates = 0;
      dropped = 0;
    endfunction

    function void apply_record(dpr_config_t cfg, logic [63:0] record);
      int          tx;
      int          ty;
      logic [31:0] word;
      if (record[63:62] == 2'd0)
        return;
      if (warp(cfg, record, tx, ty, word)) begin
        pixel[tx][ty] = merge(pixel[tx][ty], word);
        updates++;
      end else begin
        dropped++;
      end
    endfunction

    // Slots in stream order
    function void apply_beat(dpr_config_t cfg, logic [255:0] beat);
      for (int slot = 0; slot < 4; slot++)
        apply_record(cfg, beat[64*slot +: 64]);
    endfunction

    function logic [31:0] read_pixel(int x, int y);
      if (x < 0 || x >= TILE_WIDTH || y < 0 || y >= TILE_HEIGHT)
        return '0;
      return pixel[x][y];
    endfunction

    function logic [31:0] regularize(dpr_config_t cfg, int x, int y);
      logic [31:0] centre;
      logic [31:0] neighbour;
      longint      rho_centre;
      longint      rho_neighbour;
      longint      weight_sum;
      longint      product_sum;
      longint      weight_pixel;
      longint      rho_out;
      int          consistent;
      bit          takes_part [3][3];

      centre = read_pixel(x, y);
      if (centre[1:0] == 2'd0)
        return '0;
      rho_centre = longint'(centre[31:16]);

      // Consistent neighbours
      consistent = 0;
      for (int dx = -1; dx <= 1; dx++) begin
        for (int dy = -1; dy <= 1; dy++) begin
          takes_part[dx+1][dy+1] = 0;
          if (dx == 0 && dy == 0)
            continue;
          neighbour     = read_pixel(x + dx, y + dy);
          rho_neighbour = longint'(neighbour[31:16]);
          if (neighbour[1:0] != 2'd0 &&
              ((rho_neighbour > rho_centre) ? rho_neighbour - rho_centre : rho_centre - rho_neighbour)
                <= longint'(cfg.consist)) begin
            takes_part[dx+1][dy+1] = 1;
            consistent++;
          end
        end
      end
      if (consistent < int'(cfg.min_neighbors))
        return '0;
      takes_part[1][1] = 1;

      // Inverse-variance average
      weight_sum  = 0;
      product_sum = 0;
      for (int dx = -1; dx <= 1; dx++) begin
        for (int dy = -1; dy <= 1; dy++) begin
          if (!takes_part[dx+1][dy+1])
            continue;
          neighbour    = read_pixel(x + dx, y + dy);
          weight_pixel = weight(longint'(neighbour[15:2]));
          weight_sum   += weight_pixel;
          product_sum  += weight_pixel * longint'(neighbour[31:16]);
        end
      end
      rho_out = product_sum / weight_sum;
      return {rho_out[15:0], centre[15:0]};
    endfunction

    // Egress beat k: local column k mod 32 of row k div 32 from each partition
    function logic [127:0] egress_beat(dpr_config_t cfg, int beat);
      logic [127:0] result;
      int column;
      int row;
      column = beat % PART_COLUMNS;
      row    = beat / PART_COLUMNS;
      for (int part = 0; part < 4; part++)
        result[32*part +: 32] = regularize(cfg, PART_COLUMNS * part + column, row);
      return result;
    endfunction

  endclass

  // ==========================================================================
  // Whole tile
  // ==========================================================================

  // Every beat of the tile in stream order, then the regularized stream
  function automatic void process_tile(input dpr_config_t cfg, input logic [255:0] beats [$],
                                       output logic [127:0] egress [$]);
    dpr_tile tile;
    tile = new();
    foreach (beats[index])
      tile.apply_beat(cfg, beats[index]);
    egress.delete();
    for (int beat = 0; beat < TILE_BEATS; beat++)
      egress.push_back(tile.egress_beat(cfg, beat));
  endfunction

endpackage
