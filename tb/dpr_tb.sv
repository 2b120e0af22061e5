// ============================================================================
// dpr_tb.sv : self-checking testbench of mastic_dpr
// ============================================================================

module dpr_tb;

  import dpr_model_pkg::*;

  // ==========================================================================
  // Constants
  // ==========================================================================

  // End of scatter to first egress beat
  localparam int L_DRAIN           = 31;

  localparam int CORE_RESET_CYCLES = 16;
  localparam int CTL_RESET_CYCLES  = 8;
  localparam int CLEAR_CYCLES      = 256;

  localparam logic [7:0] REG_CTRL       = 8'h00;
  localparam logic [7:0] REG_STATUS     = 8'h04;
  localparam logic [7:0] REG_TILE_COUNT = 8'h08;
  localparam logic [7:0] REG_BIST_MAP   = 8'h0C;

  localparam int CTRL_ARM      = 0;
  localparam int CTRL_BIST_REQ = 1;
  localparam int CTRL_TILE_IE  = 8;
  localparam int CTRL_BIST_IE  = 9;

  localparam int STATUS_ARMED        = 0;
  localparam int STATUS_SET_HELD     = 1;
  localparam int STATUS_BUSY         = 2;
  localparam int STATUS_BIST_RUN     = 3;
  localparam int STATUS_BIST_PASS    = 4;
  localparam int STATUS_BIST_FAIL    = 5;
  localparam int STATUS_BIST_REFUSED = 6;
  localparam int STATUS_TILE_IRQ     = 8;
  localparam int STATUS_BIST_IRQ     = 9;
  localparam int STATUS_CORE_READY   = 16;

  // ==========================================================================
  // Run settings
  // ==========================================================================

  real   period_ns      = 0.943;
  int    half_low_ps    = 471;
  int    half_high_ps   = 472;
  string test_name      = "workload";
  int    seed           = 1;
  longint watchdog_cycles = 200000;

  // ==========================================================================
  // Design ports
  // ==========================================================================

  logic         clk            = 1'b0;
  logic         clk_ctl        = 1'b0;
  logic         rst_n          = 1'b0;
  logic         ctl_rst_n      = 1'b0;
  logic         scan_en        = 1'b0;
  logic [7:0]   scan_in        = '0;
  logic [7:0]   scan_out;
  logic         irq;

  logic         s_axis_tvalid  = 1'b0;
  logic         s_axis_tready;
  logic [255:0] s_axis_tdata   = '0;
  logic         s_axis_tlast   = 1'b0;

  logic         m_axis_tvalid;
  logic [127:0] m_axis_tdata;
  logic         m_axis_tlast;

  logic         s_axil_awvalid = 1'b0;
  logic         s_axil_awready;
  logic [7:0]   s_axil_awaddr  = '0;
  logic         s_axil_wvalid  = 1'b0;
  logic         s_axil_wready;
  logic [31:0]  s_axil_wdata   = '0;
  logic [3:0]   s_axil_wstrb   = '0;
  logic         s_axil_bvalid;
  logic         s_axil_bready  = 1'b0;
  logic [1:0]   s_axil_bresp;
  logic         s_axil_arvalid = 1'b0;
  logic         s_axil_arready;
  logic [7:0]   s_axil_araddr  = '0;
  logic         s_axil_rvalid;
  logic         s_axil_rready  = 1'b0;
  logic [31:0]  s_axil_rdata;
  logic [1:0]   s_axil_rresp;

  mastic_dpr dut (
    .clk            (clk),
    .clk_ctl        (clk_ctl),
    .rst_n          (rst_n),
    .ctl_rst_n      (ctl_rst_n),
    .scan_en        (scan_en),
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
  // Clocks
  // ==========================================================================

  // clk_ctl toggles on every rising edge of clk, so its rising edges fall on
  // every second clk edge in the same time step.
  initial begin
    if ($value$plusargs("period_ns=%f", period_ns)) begin
      half_low_ps  = int'(period_ns * 1000.0) / 2;
      half_high_ps = int'(period_ns * 1000.0 + 0.5) - half_low_ps;
    end
    forever begin
      #(half_low_ps * 1ps);
      clk     = 1'b1;
      clk_ctl = ~clk_ctl;
      #(half_high_ps * 1ps);
      clk     = 1'b0;
    end
  end

  // ==========================================================================
  // Checks and end of run
  // ==========================================================================

  int checks   = 0;
  int failures = 0;

  function automatic void finish_run();
    if (failures == 0) begin
      $display("checks %0d", checks);
      $display("BENCH PASS");
    end else begin
      $display("checks %0d, failures %0d", checks, failures);
      $display("BENCH FAIL: %0d checks failed", failures);
    end
    $finish;
  endfunction

  function automatic void check(bit condition, string message);
    checks++;
    if (!condition) begin
      failures++;
      $display("BENCH FAIL: %s (cycle %0d, %0t)", message, cycle, $realtime);
      if (failures >= 12)
        finish_run();
    end
  endfunction

  function automatic void note(string message);
    $display("[%0d] %s", cycle, message);
  endfunction

  function automatic int random_range(int low, int high);
    return low + int'($urandom % (high - low + 1));
  endfunction

  // ==========================================================================
  // Bench state
  // ==========================================================================

  class input_tile;
    logic [255:0] beats [$];
    longint       first_accept_cycle = -1;
    realtime      first_accept_time  = 0.0;
    int           stall_cycles       = 0;
  endclass

  typedef struct {
    logic [255:0] data;
    bit           last;
    int           gap;
  } beat_t;

  longint       cycle               = 0;

  // Core reset tracking
  int           core_low_edges      = 0;
  bit           core_reset_acted    = 1'b0;
  longint       core_release_cycle  = -100000;

  // Ingress
  beat_t        send_queue [$];
  bit           presenting          = 1'b0;
  bit           gap_loaded          = 1'b0;
  int           gap_left            = 0;
  input_tile    assembling          = null;
  input_tile    pending_tiles [$];
  longint       accepted_beats      = 0;
  longint       accept_log [$];

  // Configuration sets armed in order, one per tile
  dpr_config_t  armed_sets [$];

  // Register contents as written
  dpr_config_t  shadow_cfg;
  bit           shadow_arm          = 1'b0;
  logic [31:0]  shadow_ie           = '0;

  // Egress
  bit           egress_active       = 1'b0;
  int           egress_index        = 0;
  logic [127:0] expected_beats [$];
  logic [127:0] egress_beats [TILE_BEATS];
  int           tiles_completed     = 0;
  int           tiles_counted       = 0;
  int           uncounted_tiles     = 0;
  int           egress_mismatches   = 0;
  longint       egress_first_cycle  = -1;
  realtime      egress_first_time   = 0.0;
  longint       egress_last_cycle   = -1;
  longint       tile_first_accept   = -1;
  realtime      tile_first_time     = 0.0;
  int           tile_beat_count     = 0;
  int           tile_stalls         = 0;

  // Statistics of the last completed tile
  longint       done_first_accept   = -1;
  realtime      done_first_time     = 0.0;
  longint       done_first_egress   = -1;
  realtime      done_first_egress_time = 0.0;
  longint       done_last_egress    = -1;
  int           done_beats          = 0;
  int           done_stalls         = 0;

  // ==========================================================================
  // Core clock monitor
  // ==========================================================================

  always @(posedge clk) begin
    cycle++;
    monitor_quiet();
    monitor_ingress();
    monitor_egress();
    track_core_reset();
  end

  // Port quiet from the second low edge of rst_n until the clear pass is over
  function automatic bit core_quiet_expected();
    return core_low_edges >= 2 || (core_reset_acted && cycle <= core_release_cycle + CLEAR_CYCLES);
  endfunction

  function automatic void monitor_quiet();
    if (core_quiet_expected()) begin
      check(!s_axis_tready, "s_axis_tready high while the core is in reset or clearing");
      check(!m_axis_tvalid, "m_axis_tvalid high while the core is in reset or clearing");
    end
  endfunction

  function automatic void monitor_ingress();
    if (!s_axis_tvalid)
      return;
    if (!s_axis_tready) begin
      if (assembling != null)
        assembling.stall_cycles++;
      return;
    end

    // Handshake
    if (assembling == null) begin
      assembling = new();
      assembling.first_accept_cycle = cycle;
      assembling.first_accept_time  = $realtime;
    end
    assembling.beats.push_back(s_axis_tdata);
    accepted_beats++;
    accept_log.push_back(cycle);
    if (s_axis_tlast) begin
      pending_tiles.push_back(assembling);
      assembling = null;
    end
    if (send_queue.size() > 0)
      void'(send_queue.pop_front());
    presenting = 1'b0;
    gap_loaded = 1'b0;
  endfunction

  function automatic void start_egress_tile();
    input_tile   tile;
    dpr_config_t cfg;
    if (pending_tiles.size() == 0 || armed_sets.size() == 0) begin
      check(0, $sformatf("egress beat with no complete tile and armed set (tiles %0d, sets %0d)",
                         pending_tiles.size(), armed_sets.size()));
      return;
    end
    tile = pending_tiles.pop_front();
    cfg  = armed_sets.pop_front();
    process_tile(cfg, tile.beats, expected_beats);
    egress_active      = 1'b1;
    egress_index       = 0;
    egress_mismatches  = 0;
    egress_first_cycle = cycle;
    egress_first_time  = $realtime;
    tile_first_accept  = tile.first_accept_cycle;
    tile_first_time    = tile.first_accept_time;
    tile_beat_count    = tile.beats.size();
    tile_stalls        = tile.stall_cycles;
  endfunction

  function automatic void monitor_egress();
    logic [127:0] expected;
    if (!core_reset_acted || core_low_edges >= 2)
      return;
    if (!m_axis_tvalid) begin
      if (egress_active)
        check(0, $sformatf("m_axis_tvalid gap at egress beat %0d", egress_index));
      egress_active = 1'b0;
      return;
    end
    if (!egress_active) begin
      start_egress_tile();
      if (!egress_active)
        return;
    end

    // Beat value and tlast position
    expected = expected_beats[egress_index];
    egress_beats[egress_index] = m_axis_tdata;
    checks++;
    if (m_axis_tdata !== expected) begin
      egress_mismatches++;
      for (int part = 0; part < 4; part++)
        if (m_axis_tdata[32*part +: 32] !== expected[32*part +: 32] && egress_mismatches <= 6)
          $display("  tile %0d beat %0d pixel (%0d, %0d): got %h expected %h", tiles_completed,
                   egress_index, 32 * part + egress_index % 32, egress_index / 32,
                   m_axis_tdata[32*part +: 32], expected[32*part +: 32]);
    end
    check(m_axis_tlast == (egress_index == TILE_BEATS - 1),
          $sformatf("m_axis_tlast %0d at egress beat %0d", m_axis_tlast, egress_index));
    egress_index++;

    if (egress_index == TILE_BEATS) begin
      check(egress_mismatches == 0,
            $sformatf("tile %0d egress: %0d beats differ from the model", tiles_completed, egress_mismatches));
      egress_active          = 1'b0;
      tiles_completed++;
      if (uncounted_tiles > 0)
        uncounted_tiles--;
      else
        tiles_counted++;
      done_first_accept      = tile_first_accept;
      done_first_time        = tile_first_time;
      done_first_egress      = egress_first_cycle;
      done_first_egress_time = egress_first_time;
      done_last_egress       = cycle;
      done_beats             = tile_beat_count;
      done_stalls            = tile_stalls;
    end
  endfunction

  // A core reset takes effect at its second low edge and discards every
  // accepted beat, the held set and the armed one.
  function automatic void track_core_reset();
    if (!rst_n) begin
      core_low_edges++;
      if (core_low_edges == 2) begin
        if (egress_active)
          note($sformatf("core reset cuts egress at beat %0d", egress_index));
        core_reset_acted = 1'b1;
        egress_active    = 1'b0;
        assembling       = null;
        pending_tiles.delete();
        armed_sets.delete();
        shadow_arm       = 1'b0;
      end
    end else begin
      if (core_low_edges > 0)
        core_release_cycle = cycle;
      core_low_edges = 0;
    end
  endfunction

  // ==========================================================================
  // Ingress driver
  // ==========================================================================

  always @(negedge clk) begin
    if (!presenting && send_queue.size() > 0) begin
      if (!gap_loaded) begin
        gap_left   = send_queue[0].gap;
        gap_loaded = 1'b1;
      end
      if (gap_left > 0) begin
        gap_left--;
      end else begin
        s_axis_tdata = send_queue[0].data;
        s_axis_tlast = send_queue[0].last;
        presenting   = 1'b1;
      end
    end
    s_axis_tvalid = presenting;
    if (!presenting) begin
      s_axis_tdata = {$urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom, $urandom};
      s_axis_tlast = $urandom_range(0, 1);
    end
  end

  function automatic void send_beat(logic [255:0] data, bit last, int gap = 0);
    beat_t beat;
    beat.data = data;
    beat.last = last;
    beat.gap  = gap;
    send_queue.push_back(beat);
  endfunction

  function automatic void send_tile(logic [255:0] beats [$], int max_gap = 0, int gap_percent = 0);
    foreach (beats[index])
      send_beat(beats[index], index == beats.size() - 1,
                (max_gap > 0 && random_range(0, 99) < gap_percent) ? random_range(1, max_gap) : 0);
  endfunction

  // Drops unsent beats and lowers tvalid at once
  function automatic void flush_ingress();
    send_queue.delete();
    presenting    = 1'b0;
    gap_loaded    = 1'b0;
    s_axis_tvalid = 1'b0;
  endfunction

  // ==========================================================================
  // Control clock monitor
  // ==========================================================================

  int ctl_low_edges        = 0;
  bit ctl_reset_acted      = 1'b0;
  bit axil_random          = 1'b0;
  bit write_address_taken  = 1'b0;
  bit write_data_taken     = 1'b0;
  bit read_address_taken   = 1'b0;

  always @(posedge clk_ctl) begin
    if (ctl_low_edges >= 2) begin
      check(!s_axil_awready && !s_axil_wready && !s_axil_arready,
            $sformatf("register port ready high during the control reset (aw %0d w %0d ar %0d, low edge %0d)",
                      s_axil_awready, s_axil_wready, s_axil_arready, ctl_low_edges + 1));
      check(!s_axil_bvalid && !s_axil_rvalid, "register response during the control reset");
      check(!irq, "irq high during the control reset");
    end
    monitor_register_port();
    if (!ctl_rst_n) begin
      ctl_low_edges++;
      if (ctl_low_edges == 2) begin
        ctl_reset_acted = 1'b1;
        shadow_cfg      = default_config();
        shadow_ie       = '0;
        shadow_arm      = 1'b0;
        tiles_counted   = 0;
        uncounted_tiles = egress_active ? 1 : 0;
      end
    end else begin
      ctl_low_edges = 0;
    end
  end

  // One write and one read at a time. A response handshake frees its channel
  // at the same edge, and a reset ends every transfer without a response.
  function automatic void monitor_register_port();
    if (!ctl_rst_n || !ctl_reset_acted) begin
      write_address_taken = 1'b0;
      write_data_taken    = 1'b0;
      read_address_taken  = 1'b0;
      return;
    end

    // Responses
    if (s_axil_bvalid)
      check(write_address_taken && write_data_taken, "write response before its address and data");
    if (s_axil_rvalid)
      check(read_address_taken, "read response before its address");
    if (s_axil_bvalid && s_axil_bready) begin
      write_address_taken = 1'b0;
      write_data_taken    = 1'b0;
    end
    if (s_axil_rvalid && s_axil_rready)
      read_address_taken = 1'b0;

    // Requests
    if (s_axil_awvalid && s_axil_awready) begin
      check(!write_address_taken, "write address accepted while a write response is outstanding");
      write_address_taken = 1'b1;
    end
    if (s_axil_wvalid && s_axil_wready) begin
      check(!write_data_taken, "write data accepted while a write response is outstanding");
      write_data_taken = 1'b1;
    end
    if (s_axil_arvalid && s_axil_arready) begin
      check(!read_address_taken, "read address accepted while a read response is outstanding");
      read_address_taken = 1'b1;
    end
  endfunction

  // ==========================================================================
  // Register port master
  // ==========================================================================

  // Inputs change at the clk falling edge inside the high phase of clk_ctl,
  // away from both clocks' rising edges.
  task automatic ctl_drive_point();
    @(posedge clk_ctl);
    @(negedge clk);
  endtask

  function automatic void axil_idle();
    s_axil_awvalid = 1'b0;
    s_axil_wvalid  = 1'b0;
    s_axil_bready  = 1'b0;
    s_axil_arvalid = 1'b0;
    s_axil_rready  = 1'b0;
  endfunction

  // Requests are served one at a time by a single process, in order
  typedef struct {
    bit          write;
    logic [7:0]  address;
    logic [31:0] data;
    logic [3:0]  strobe;
  } axil_request_t;

  axil_request_t axil_requests [$];
  int            axil_next_ticket  = 0;
  int            axil_served       = -1;
  logic [31:0]   axil_result_data [int];
  bit            axil_result_ok [int];

  task automatic axil_access(input bit write, input logic [7:0] address, input logic [31:0] write_data,
                             input logic [3:0] strobe, output logic [31:0] read_data, output bit ok);
    axil_request_t request;
    int            ticket;
    request.write   = write;
    request.address = address;
    request.data    = write_data;
    request.strobe  = strobe;
    ticket          = axil_next_ticket++;
    axil_requests.push_back(request);
    wait (axil_served >= ticket);
    read_data = axil_result_data[ticket];
    ok        = axil_result_ok[ticket];
    axil_result_data.delete(ticket);
    axil_result_ok.delete(ticket);
  endtask

  task automatic axil_write(input logic [7:0] address, input logic [31:0] data,
                            output bit ok, input logic [3:0] strobe = 4'hF);
    logic [31:0] unused;
    axil_access(1'b1, address, data, strobe, unused, ok);
  endtask

  task automatic axil_read(input logic [7:0] address, output logic [31:0] data, output bit ok);
    axil_access(1'b0, address, '0, 4'h0, data, ok);
  endtask

  initial begin : axil_agent
    axil_request_t request;
    int  delay_a;
    int  delay_w;
    int  delay_b;
    bit  done_a;
    bit  done_w;
    bit  done_b;
    bit  aborted;
    logic [31:0] read_data;
    forever begin
      wait (axil_requests.size() > 0);
      request = axil_requests.pop_front();
      delay_a = axil_random ? random_range(0, 3) : 0;
      delay_w = (axil_random && request.write) ? random_range(0, 3) : 0;
      delay_b = axil_random ? random_range(0, 3) : 0;
      done_a  = 1'b0;
      done_w  = !request.write;
      done_b  = 1'b0;
      aborted = 1'b0;
      read_data = '0;
      ctl_drive_point();
      if (request.write) begin
        s_axil_awaddr = request.address;
        s_axil_wdata  = request.data;
        s_axil_wstrb  = request.strobe;
      end else begin
        s_axil_araddr = request.address;
      end

      // Address and data channels in random order, then the response
      while (!(done_a && done_w && done_b) && !aborted) begin
        if (request.write) begin
          s_axil_awvalid = !done_a && delay_a == 0;
          s_axil_wvalid  = !done_w && delay_w == 0;
          s_axil_bready  = done_a && done_w && delay_b == 0;
        end else begin
          s_axil_arvalid = !done_a && delay_a == 0;
          s_axil_rready  = done_a && delay_b == 0;
        end
        if (delay_a > 0) delay_a--;
        if (delay_w > 0) delay_w--;
        if (done_a && done_w && delay_b > 0) delay_b--;
        @(posedge clk_ctl);
        if (!ctl_rst_n) begin
          aborted = 1'b1;
        end else if (request.write) begin
          if (s_axil_awvalid && s_axil_awready) done_a = 1'b1;
          if (s_axil_wvalid && s_axil_wready) done_w = 1'b1;
          if (s_axil_bready && s_axil_bvalid) begin
            done_b = 1'b1;
            check(s_axil_bresp == 2'd0, "write response not OKAY");
          end
        end else begin
          if (s_axil_arvalid && s_axil_arready) done_a = 1'b1;
          if (s_axil_rready && s_axil_rvalid) begin
            done_b = 1'b1;
            read_data = s_axil_rdata;
            check(s_axil_rresp == 2'd0, "read response not OKAY");
          end
        end
        @(negedge clk);
      end
      axil_idle();
      axil_result_data[axil_served + 1] = read_data;
      axil_result_ok[axil_served + 1]   = !aborted;
      axil_served++;
    end
  end

  task automatic reg_write(logic [7:0] address, logic [31:0] data, logic [3:0] strobe = 4'hF);
    bit ok;
    axil_write(address, data, ok, strobe);
    check(ok, $sformatf("write to 0x%02h aborted", address));
  endtask

  task automatic reg_read(input logic [7:0] address, output logic [31:0] data);
    bit ok;
    axil_read(address, data, ok);
    check(ok, $sformatf("read of 0x%02h aborted", address));
  endtask

  task automatic reg_expect(logic [7:0] address, logic [31:0] expected, logic [31:0] mask = '1, string what = "");
    logic [31:0] data;
    reg_read(address, data);
    check((data & mask) == (expected & mask),
          $sformatf("register 0x%02h %s reads %h, expected %h (mask %h)", address, what, data, expected, mask));
  endtask

  // ==========================================================================
  // Configuration, arming and tile bookkeeping
  // ==========================================================================

  task automatic wait_arm_clear(int limit_reads = 100000);
    logic [31:0] data;
    for (int attempt = 0; attempt < limit_reads; attempt++) begin
      reg_read(REG_CTRL, data);
      if (!data[CTRL_ARM]) begin
        shadow_arm = 1'b0;
        return;
      end
    end
    check(0, "ARM never cleared");
  endtask

  // Writes every field that differs from the registers, then ARM
  task automatic write_config(dpr_config_t cfg, bit write_all = 0);
    for (int offset = 'h10; offset <= 'h5C; offset += 4) begin
      if (write_all || config_field(cfg, offset) != config_field(shadow_cfg, offset)) begin
        reg_write(8'(offset), config_field(cfg, offset));
        shadow_cfg = set_config_field(shadow_cfg, offset, config_field(cfg, offset));
      end
    end
  endtask

  task automatic arm(dpr_config_t cfg);
    wait_arm_clear();
    write_config(cfg);
    reg_write(REG_CTRL, shadow_ie | 32'h1);
    armed_sets.push_back(cfg);
    shadow_arm = 1'b1;
  endtask

  task automatic wait_cycles(int count);
    repeat (count) @(posedge clk);
  endtask

  task automatic wait_core_ready(int limit = 4000);
    logic [31:0] status;
    for (int attempt = 0; attempt < limit; attempt++) begin
      reg_read(REG_STATUS, status);
      if (status[STATUS_CORE_READY])
        return;
    end
    check(0, "CORE_READY never set");
  endtask

  // Every tile sent so far has left the egress port
  task automatic wait_drained(longint limit = 400000);
    longint start;
    start = cycle;
    while (send_queue.size() > 0 || assembling != null || pending_tiles.size() > 0 || egress_active) begin
      @(posedge clk);
      if (cycle - start > limit) begin
        check(0, $sformatf("tiles not drained (queue %0d, pending %0d, egress %0d)",
                           send_queue.size(), pending_tiles.size(), egress_active));
        return;
      end
    end
    @(posedge clk);
  endtask

  task automatic wait_egress_start(longint limit = 100000);
    longint start;
    start = cycle;
    while (!egress_active && cycle - start < limit)
      @(posedge clk);
  endtask

  task automatic check_tile_count(string when = "");
    reg_expect(REG_TILE_COUNT, 32'(tiles_counted), '1, $sformatf("TILE_COUNT %s", when));
  endtask

  // ==========================================================================
  // Resets
  // ==========================================================================

  task automatic core_reset_pulse(int length = CORE_RESET_CYCLES);
    @(negedge clk);
    rst_n = 1'b0;
    repeat (length) @(negedge clk);
    rst_n = 1'b1;
  endtask

  task automatic ctl_reset_pulse(int length = CTL_RESET_CYCLES);
    @(negedge clk);
    ctl_rst_n = 1'b0;
    repeat (2 * length) @(negedge clk);
    ctl_rst_n = 1'b1;
  endtask

  // The design's assertions are gated only by its own reset, which is
  // unknown until the first reset has reached every synchronizer. They are
  // held off from time zero and armed once both resets have been asserted
  // for their minimum lengths, so that a random start state is not taken as
  // a fault.
  initial $assertoff(0, dut);

  task automatic initial_reset();
    rst_n     = 1'b0;
    ctl_rst_n = 1'b0;
    repeat (2 * CORE_RESET_CYCLES) @(negedge clk);
    $asserton(0, dut);
    if ($urandom_range(0, 1)) begin
      ctl_rst_n = 1'b1;
      repeat (random_range(0, 3)) @(negedge clk);
      rst_n = 1'b1;
    end else begin
      rst_n = 1'b1;
      repeat (random_range(0, 3)) @(negedge clk);
      ctl_rst_n = 1'b1;
    end
    wait_core_ready();
  endtask

  // ==========================================================================
  // Stimulus
  // ==========================================================================

  // Identity pose maps source pixel (u, v) to tile pixel (u, v)
  function automatic logic [63:0] random_pixel_record(int x, int y, int rho_base = 20000, int rho_spread = 300);
    return make_record(x, y, rho_base + random_range(0, rho_spread), random_range(1, 4000), random_range(1, 3));
  endfunction

  // Near-identity pose with random thresholds
  function automatic dpr_config_t random_config(int spread = 1);
    dpr_config_t cfg;
    cfg           = default_config();
    cfg.r00       = 16'(16384 + random_range(-200, 200) * spread);
    cfg.r01       = 16'(random_range(-300, 300) * spread);
    cfg.r02       = 16'(random_range(-100, 100) * spread);
    cfg.r10       = 16'(random_range(-300, 300) * spread);
    cfg.r11       = 16'(16384 + random_range(-200, 200) * spread);
    cfg.r12       = 16'(random_range(-100, 100) * spread);
    cfg.r20       = 16'(random_range(-50, 50) * spread);
    cfg.r21       = 16'(random_range(-50, 50) * spread);
    cfg.r22       = 16'(16384 + random_range(-500, 500) * spread);
    cfg.tx        = 16'(random_range(-40, 40) * spread);
    cfg.ty        = 16'(random_range(-40, 40) * spread);
    cfg.tz        = 16'(random_range(-40, 40) * spread);
    cfg.focal     = 16'(16'h2000 + random_range(-64, 64));
    cfg.focal_inv = 16'((64'd1 << 28) / cfg.focal);
    cfg.cx        = 12'(64 + random_range(-3, 3));
    cfg.cy        = 12'(32 + random_range(-3, 3));
    cfg.consist   = 16'(random_range(0, 600));
    cfg.min_neighbors = 4'(random_range(0, 9));
    return cfg;
  endfunction

  // Every pixel of the tile in random order, four records a beat
  function automatic void dense_tile(output logic [255:0] beats [$], input int margin = 2);
    int order_x [$];
    int order_y [$];
    int index;
    int swap;
    int temp;
    beats.delete();
    for (int y = -margin; y < TILE_HEIGHT + margin; y++)
      for (int x = -margin; x < TILE_WIDTH + margin; x++)
        if (x >= 0 && y >= 0) begin
          order_x.push_back(x);
          order_y.push_back(y);
        end
    for (index = order_x.size() - 1; index > 0; index--) begin
      swap = random_range(0, index);
      temp = order_x[index]; order_x[index] = order_x[swap]; order_x[swap] = temp;
      temp = order_y[index]; order_y[index] = order_y[swap]; order_y[swap] = temp;
    end
    while (order_x.size() % 4 != 0) begin
      order_x.push_back(0);
      order_y.push_back(0);
    end
    for (index = 0; index < order_x.size(); index += 4) begin
      logic [255:0] beat;
      for (int slot = 0; slot < 4; slot++)
        beat[64*slot +: 64] = make_record(order_x[index+slot], order_y[index+slot],
                                          18000 + order_x[index+slot] * 8 + random_range(0, 200),
                                          random_range(1, 3000), random_range(1, 3));
      beats.push_back(beat);
    end
  endfunction

  // Random records, some outside the tile, some empty
  function automatic void random_tile(output logic [255:0] beats [$], input int length);
    beats.delete();
    for (int index = 0; index < length; index++) begin
      logic [255:0] beat;
      for (int slot = 0; slot < 4; slot++) begin
        int choice;
        choice = random_range(0, 99);
        if (choice < 8)
          beat[64*slot +: 64] = {2'd0, 62'($urandom) << 30 | 62'($urandom)};
        else if (choice < 14)
          beat[64*slot +: 64] = make_record(random_range(0, 4095), random_range(0, 4095),
                                            random_range(0, 65535), random_range(0, 16383), random_range(1, 3));
        else
          beat[64*slot +: 64] = make_record(random_range(0, 127), random_range(0, 63),
                                            19000 + random_range(0, 1500), random_range(1, 6000), random_range(1, 3));
      end
      beats.push_back(beat);
    end
  endfunction

  `include "dpr_tb_tests.svh"

endmodule
