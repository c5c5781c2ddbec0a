// Self-checking top-level testbench of the frame extrapolator
`timescale 1ns/1ps

module fx_tb;

  // Register map
  localparam bit [11:0] ID          = 12'h000;
  localparam bit [11:0] CONTROL     = 12'h004;
  localparam bit [11:0] STATUS      = 12'h008;
  localparam bit [11:0] DST_BASE_LO = 12'h020;
  localparam bit [11:0] DST_BASE_HI = 12'h024;
  localparam bit [11:0] DST_PITCH   = 12'h030;
  localparam bit [11:0] TILES       = 12'h034;
  localparam bit [11:0] X_CLAMP     = 12'h038;
  localparam bit [11:0] Y_CLAMP     = 12'h03C;
  localparam bit [11:0] FIRST_POSE  = 12'h040;
  localparam bit [11:0] LAST_POSE   = 12'h06C;
  localparam bit [11:0] LAST_CONFIG = 12'h084;
  localparam bit [31:0] ID_VALUE    = 32'h4658_0001;

  // STATUS bits
  localparam int CONFIGURED    = 0;
  localparam int BUSY          = 1;
  localparam int PENDING       = 2;
  localparam int LATCHED       = 3;
  localparam int RESET_SEEN    = 4;
  localparam int START_IGNORED = 5;
  localparam int READ_ERROR    = 6;
  localparam int WRITE_ERROR   = 7;

  localparam real RING_PERIOD_NS = 10.0;
  localparam int  SCAN_PORTS = 208;

  // Clocks and resets

  real  core_period;
  logic core_clk;
  logic ring_clk;
  logic core_rst_n;
  logic ring_rst_n;
  int   core_cycle;

  initial begin
    if (!$value$plusargs("period_ns=%f", core_period))
      core_period = 0.94118;
    core_clk = 1'b0;
    forever #(core_period / 2.0) core_clk = ~core_clk;
  end

  // The ring clock starts at an odd phase so that it drifts against the core clock
  initial begin
    ring_clk = 1'b0;
    #3.3;
    forever #(RING_PERIOD_NS / 2.0) ring_clk = ~ring_clk;
  end

  initial
    core_cycle = 0;

  always @(posedge core_clk)
    core_cycle <= core_cycle + 1;

  // Time and spacing of the core edges, for placing a ring word at a known
  // phase against them
  real core_edge_ns;
  real core_edge_period_ns;

  initial begin
    core_edge_ns = 0.0;
    core_edge_period_ns = 0.0;
  end

  always @(posedge core_clk) begin
    core_edge_period_ns = $realtime - core_edge_ns;
    core_edge_ns = $realtime;
  end

  // Design

  logic         axi_rd_arvalid;
  logic         axi_rd_arready;
  logic [39:0]  axi_rd_araddr;
  logic [7:0]   axi_rd_arlen;
  logic [2:0]   axi_rd_arsize;
  logic [1:0]   axi_rd_arburst;
  logic         axi_rd_rvalid;
  logic         axi_rd_rready;
  logic [511:0] axi_rd_rdata;
  logic [1:0]   axi_rd_rresp;
  logic         axi_rd_rlast;
  logic         axi_wr_awvalid;
  logic         axi_wr_awready;
  logic [39:0]  axi_wr_awaddr;
  logic [7:0]   axi_wr_awlen;
  logic [2:0]   axi_wr_awsize;
  logic [1:0]   axi_wr_awburst;
  logic         axi_wr_wvalid;
  logic         axi_wr_wready;
  logic [255:0] axi_wr_wdata;
  logic [31:0]  axi_wr_wstrb;
  logic         axi_wr_wlast;
  logic         axi_wr_bvalid;
  logic         axi_wr_bready;
  logic [1:0]   axi_wr_bresp;
  logic         dc_frame_start;
  logic         dc_pose_latch;
  logic         ring_in_valid;
  logic [31:0]  ring_in_data;
  logic         ring_out_valid;
  logic [31:0]  ring_out_data;
  logic         scan_en;
  logic         test_mode;
  logic [SCAN_PORTS-1:0] scan_in;
  logic [SCAN_PORTS-1:0] scan_out;

  frame_extrapolator dut (
    .core_clk       (core_clk),
    .core_rst_n     (core_rst_n),
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .axi_rd_arvalid (axi_rd_arvalid),
    .axi_rd_arready (axi_rd_arready),
    .axi_rd_araddr  (axi_rd_araddr),
    .axi_rd_arlen   (axi_rd_arlen),
    .axi_rd_arsize  (axi_rd_arsize),
    .axi_rd_arburst (axi_rd_arburst),
    .axi_rd_rvalid  (axi_rd_rvalid),
    .axi_rd_rready  (axi_rd_rready),
    .axi_rd_rdata   (axi_rd_rdata),
    .axi_rd_rresp   (axi_rd_rresp),
    .axi_rd_rlast   (axi_rd_rlast),
    .axi_wr_awvalid (axi_wr_awvalid),
    .axi_wr_awready (axi_wr_awready),
    .axi_wr_awaddr  (axi_wr_awaddr),
    .axi_wr_awlen   (axi_wr_awlen),
    .axi_wr_awsize  (axi_wr_awsize),
    .axi_wr_awburst (axi_wr_awburst),
    .axi_wr_wvalid  (axi_wr_wvalid),
    .axi_wr_wready  (axi_wr_wready),
    .axi_wr_wdata   (axi_wr_wdata),
    .axi_wr_wstrb   (axi_wr_wstrb),
    .axi_wr_wlast   (axi_wr_wlast),
    .axi_wr_bvalid  (axi_wr_bvalid),
    .axi_wr_bready  (axi_wr_bready),
    .axi_wr_bresp   (axi_wr_bresp),
    .dc_frame_start (dc_frame_start),
    .dc_pose_latch  (dc_pose_latch),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data),
    .scan_en        (scan_en),
    .test_mode      (test_mode),
    .scan_in        (scan_in),
    .scan_out       (scan_out)
  );

  fx_axi_memory u_memory (
    .clk     (core_clk),
    .rst_n   (core_rst_n),
    .arvalid (axi_rd_arvalid),
    .arready (axi_rd_arready),
    .araddr  (axi_rd_araddr),
    .arlen   (axi_rd_arlen),
    .arsize  (axi_rd_arsize),
    .arburst (axi_rd_arburst),
    .rvalid  (axi_rd_rvalid),
    .rready  (axi_rd_rready),
    .rdata   (axi_rd_rdata),
    .rresp   (axi_rd_rresp),
    .rlast   (axi_rd_rlast),
    .awvalid (axi_wr_awvalid),
    .awready (axi_wr_awready),
    .awaddr  (axi_wr_awaddr),
    .awlen   (axi_wr_awlen),
    .awsize  (axi_wr_awsize),
    .awburst (axi_wr_awburst),
    .wvalid  (axi_wr_wvalid),
    .wready  (axi_wr_wready),
    .wdata   (axi_wr_wdata),
    .wstrb   (axi_wr_wstrb),
    .wlast   (axi_wr_wlast),
    .bvalid  (axi_wr_bvalid),
    .bready  (axi_wr_bready),
    .bresp   (axi_wr_bresp)
  );

  fx_ring_driver u_ring (
    .ring_clk       (ring_clk),
    .ring_rst_n     (ring_rst_n),
    .ring_in_valid  (ring_in_valid),
    .ring_in_data   (ring_in_data),
    .ring_out_valid (ring_out_valid),
    .ring_out_data  (ring_out_data)
  );

  // Bookkeeping

  string test_name;
  string case_name;
  int    errors;
  bit    finished;

  logic [31:0] case_registers [0:255];
  logic [31:0] case_meta [0:15];
  logic [31:0] case_segments [0:4095];
  logic [31:0] case_issue [0:255];
  logic [39:0] dst_base;
  int          dst_pitch;
  int          case_tiles_x;
  int          case_tiles_y;
  int          frame_tiles_x;
  int          frame_tiles_y;
  int          reset_reads;
  int          reset_beat;

  initial begin
    errors = 0;
    finished = 1'b0;
    dc_frame_start = 1'b0;
    dc_pose_latch = 1'b0;
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR at %0.1f ns: %s", $realtime, message);
  endfunction

  function automatic int total_errors();
    return errors + u_memory.errors + u_ring.errors;
  endfunction

  task automatic finish_run();
    finished = 1'b1;
    $display("%s: %0d bench, %0d AXI and %0d ring errors, %0d core cycles",
             test_name, errors, u_memory.errors, u_ring.errors, core_cycle);
    if (total_errors() == 0)
      $display("BENCH PASS");
    else
      $display("BENCH FAIL");
    $finish;
  endtask

  // Watchdog over the whole run
  initial begin
    real limit_us;
    if (!$value$plusargs("watchdog_us=%f", limit_us))
      limit_us = 400.0;
    #(limit_us * 1000.0);
    if (!finished) begin
      fail($sformatf("watchdog: %s still running after %0.0f us", test_name, limit_us));
      finish_run();
    end
  end

  // Case files

  task automatic load_case(input string name);
    string directory;
    directory = {"tests/cases/", name};
    for (int i = 0; i < 256; i++)
      case_registers[i] = 32'hFFFF_FFFF;
    for (int i = 0; i < 16; i++)
      case_meta[i] = 32'hFFFF_FFFF;
    $readmemh({directory, "/regs.hex"}, case_registers);
    $readmemh({directory, "/meta.hex"}, case_meta);
    u_memory.load(directory);
    if (case_registers[0] == 32'hFFFF_FFFF || case_meta[5] == 32'hFFFF_FFFF) begin
      fail({"case files missing in ", directory});
      finish_run();
    end
    dst_base = {case_meta[1][7:0], case_meta[0]};
    dst_pitch = int'(case_meta[2]);
    case_tiles_x = int'(case_meta[3]);
    case_tiles_y = int'(case_meta[4]);
    if (int'(case_meta[5]) != 64 * case_tiles_x * case_tiles_y)
      fail($sformatf("case %s: %0d beats for %0dx%0d tiles", name, case_meta[5],
                     case_tiles_x, case_tiles_y));
    $display("case %s: %0dx%0d tiles, target at %010h, pitch %0d, %0d source lines",
             name, case_tiles_x, case_tiles_y, dst_base, dst_pitch, u_memory.loaded_lines);
  endtask

  // Ring accesses

  task automatic ring_write(input bit [11:0] address, input bit [31:0] value,
                            input bit expect_error);
    bit        error;
    bit [31:0] data;
    bit        dropped;
    u_ring.access(1'b1, address, value, error, data, dropped);
    if (dropped)
      fail($sformatf("ring write to %03h dropped", address));
    else if (error != expect_error)
      fail($sformatf("ring write to %03h: error bit %0d, expected %0d", address, error,
                     expect_error));
  endtask

  task automatic ring_read(input bit [11:0] address, output bit [31:0] value);
    bit error;
    bit dropped;
    u_ring.access(1'b0, address, 32'h0, error, value, dropped);
    if (dropped)
      fail($sformatf("ring read of %03h dropped", address));
    else if (error)
      fail($sformatf("ring read of %03h has the error bit", address));
  endtask

  task automatic expect_register(input bit [11:0] address, input bit [31:0] expected);
    bit [31:0] value;
    ring_read(address, value);
    if (value != expected)
      fail($sformatf("register %03h reads %08h, expected %08h", address, value, expected));
  endtask

  // Status bits of the core lag by up to three ring cycles
  task automatic settle();
    u_ring.wait_cycles(4);
  endtask

  task automatic read_status(output bit [7:0] status);
    bit [31:0] value;
    ring_read(STATUS, value);
    if (value[31:8] != 24'h0)
      fail($sformatf("STATUS reads %08h, bits 31:8 set", value));
    status = value[7:0];
  endtask

  task automatic expect_status(input bit [7:0] expected, input bit [7:0] mask,
                               input string when);
    bit [7:0] status;
    read_status(status);
    if ((status & mask) != (expected & mask))
      fail($sformatf("STATUS %02h %s, expected %02h under mask %02h", status, when,
                     expected, mask));
  endtask

  function automatic bit [31:0] register_mask(input bit [11:0] address);
    if (address >= FIRST_POSE && address <= LAST_POSE)
      return 32'h00FF_FFFF;
    if (address > LAST_POSE && address <= LAST_CONFIG)
      return 32'h0000_FFFF;
    case (address)
      12'h010, 12'h018: return 32'hFFFF_FFFF;
      12'h014, 12'h01C, 12'h024: return 32'h0000_00FF;
      12'h020: return 32'hFFFF_FF80;
      12'h028, 12'h02C: return 32'h00FF_FFC0;
      12'h030: return 32'h00FF_FF80;
      12'h034: return 32'h00FF_00FF;
      12'h038: return 32'h3FF8_3FF8;
      12'h03C: return 32'h3FFF_3FFF;
      default: return 32'h0;
    endcase
  endfunction

  function automatic bit [31:0] readback(input bit [11:0] address, input bit [31:0] value);
    bit [31:0] fixed;
    fixed = address == X_CLAMP ? 32'h0004_0004 : 32'h0;
    return (value & register_mask(address)) | fixed;
  endfunction

  // Configuration sets. The alternate set moves the target up by 4 GB and
  // doubles its pitch, so a frame shows which set the core holds. Clamps
  // can be replaced around the origin of tile (0, 0): open, 8 pixels and
  // rows either side, or crossed, with each minimum 8 above its maximum so
  // that the maximum wins. Either way tile (0, 0) keeps its origin, but a
  // minimum of the crossed set paired with a maximum of the open one moves
  // the window by 8.
  localparam int CASE_CLAMPS = 0;
  localparam int OPEN_CLAMPS = 1;
  localparam int CROSSED_CLAMPS = 2;

  function automatic bit [31:0] clamp_value(input bit [11:0] address, input int clamps);
    bit [31:0] field;
    int        delta;
    int        origin;
    int        low;
    int        high;
    field = case_value(address == X_CLAMP ? 12'h070 : 12'h07C);
    delta = int'($signed(field[15:0]));
    if (address == X_CLAMP)
      origin = -4 + 8 * ((delta + 64) >>> 7);
    else
      origin = -4 + ((delta + 8) >>> 4);
    low = clamps == CROSSED_CLAMPS ? origin + 8 : origin - 8;
    high = clamps == CROSSED_CLAMPS ? origin : origin + 8;
    return {2'b00, 14'(high), 2'b00, 14'(low)};
  endfunction

  function automatic bit [31:0] set_value(input bit [11:0] address, input bit [31:0] value,
                                          input bit alternate, input bit single_tile,
                                          input bit zero_pose, input int clamps);
    if (clamps != CASE_CLAMPS && (address == X_CLAMP || address == Y_CLAMP))
      return clamp_value(address, clamps);
    if (alternate && address == DST_BASE_HI)
      return {24'h0, value[7:0] + 8'd1};
    if (alternate && address == DST_PITCH)
      return value << 1;
    if (single_tile && address == TILES)
      return 32'h0001_0001;
    if (zero_pose && address >= FIRST_POSE && address <= LAST_POSE)
      return 32'h0;
    return value;
  endfunction

  task automatic write_configuration(input bit alternate, input bit single_tile,
                                     input bit zero_pose, input bit pose_only,
                                     input int clamps = CASE_CLAMPS);
    int        count;
    bit        error;
    bit [31:0] data;
    bit        dropped;
    count = 0;
    for (int i = 0; i < 127 && case_registers[2 * i] != 32'hFFFF_FFFF; i++) begin
      bit [11:0] address;
      address = case_registers[2 * i][11:0];
      if (address == CONTROL)
        continue;
      if (pose_only && !(address >= FIRST_POSE && address <= LAST_POSE))
        continue;
      u_ring.request(1'b1, address,
                     set_value(address, case_registers[2 * i + 1], alternate, single_tile,
                               zero_pose, clamps));
      count++;
    end
    repeat (count) begin
      u_ring.collect(error, data, dropped);
      if (error || dropped)
        fail($sformatf("configuration write: error %0d, dropped %0d", error, dropped));
    end
  endtask

  task automatic commit();
    ring_write(CONTROL, 32'h1, 1'b0);
    commit_wait();
  endtask

  task automatic commit_wait();
    bit [7:0] status;
    bit       done;
    done = 1'b0;
    for (int poll = 0; poll < 60 && !done; poll++) begin
      read_status(status);
      done = !status[PENDING] && status[CONFIGURED];
    end
    if (!done)
      fail($sformatf("commit not complete, STATUS %02h", status));
    settle();
  endtask

  task automatic configure();
    write_configuration(1'b0, 1'b0, 1'b0, 1'b0);
    commit();
  endtask

  // Strobes, one core cycle long, driven on the falling edge

  task automatic strobe(input bit latch, input bit start);
    @(negedge core_clk);
    dc_pose_latch = latch;
    dc_frame_start = start;
    @(negedge core_clk);
    dc_pose_latch = 1'b0;
    dc_frame_start = 1'b0;
  endtask

  task automatic core_wait(input int cycles);
    repeat (cycles)
      @(posedge core_clk);
  endtask

  // Frames

  task automatic begin_frame(input bit zero, input bit alternate, input bit single_tile);
    frame_tiles_x = single_tile ? 1 : case_tiles_x;
    frame_tiles_y = single_tile ? 1 : case_tiles_y;
    u_memory.begin_frame(dst_base, dst_pitch, frame_tiles_x, frame_tiles_y, zero, alternate);
  endtask

  task automatic wait_beats(input int count);
    int waited;
    waited = 0;
    while (u_memory.frame_beats < count && waited < 20000) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_memory.frame_beats < count)
      fail($sformatf("watchdog: %0d of %0d beats written", u_memory.frame_beats, count));
  endtask

  task automatic finish_frame(input string name);
    int tiles;
    int limit;
    int waited;
    tiles = frame_tiles_x * frame_tiles_y;
    limit = 5000 + tiles * 2000 * u_memory.read_interval;
    waited = 0;
    while (!(u_memory.frame_beats >= 64 * tiles && u_memory.frame_responses >= 16 * tiles)
           && waited < limit) begin
      @(posedge core_clk);
      waited++;
    end
    if (waited >= limit) begin
      fail($sformatf("watchdog: frame %s has %0d of %0d beats and %0d of %0d responses",
                     name, u_memory.frame_beats, 64 * tiles, u_memory.frame_responses,
                     16 * tiles));
      finish_run();
    end
    settle();
    expect_status(8'h00, 8'h01 << BUSY, {"after frame ", name});
    if (u_memory.frame_beats != 64 * tiles || u_memory.frame_bursts != 16 * tiles)
      fail($sformatf("frame %s: %0d beats in %0d bursts", name, u_memory.frame_beats,
                     u_memory.frame_bursts));
    u_memory.allow_traffic = 1'b0;
    $display("frame %s: %0d tiles, %0d reads, %0d mismatching beats (%0d pixels), done at cycle %0d",
             name, tiles, u_memory.frame_reads, u_memory.mismatches, u_memory.mismatched_pixels,
             core_cycle);
  endtask

  task automatic run_frame(input string name, input bit latch);
    begin_frame(1'b0, 1'b0, 1'b0);
    strobe(latch, 1'b1);
    finish_frame(name);
  endtask

  // Steady state runs from the first beat of tile 2 to the first beat of the
  // last tile, which skips the pipeline fill and the drain. A run fails when
  // rready is low in more than stall_share of its steady-state cycles.
  task automatic measure(input string figure, input real limit, input bit check_limit,
                         input bit check_stalls, input real stall_share);
    int  tiles;
    int  first;
    int  last;
    int  stalls;
    real per_tile;
    tiles = frame_tiles_x * frame_tiles_y;
    if (tiles < 4 || !u_memory.tile_start.exists(2) || !u_memory.tile_start.exists(tiles - 1)) begin
      fail("too few tiles for a steady-state window");
      return;
    end
    first = u_memory.tile_start[2];
    last = u_memory.tile_start[tiles - 1];
    per_tile = real'(last - first) / real'(tiles - 3);
    stalls = 0;
    foreach (u_memory.stall_cycles[i])
      if (u_memory.stall_cycles[i] >= first && u_memory.stall_cycles[i] < last)
        stalls++;
    $display("FIGURE %s %0.1f", figure, per_tile);
    $display("FIGURE steady_start_ns %0.1f", u_memory.tile_start_ns[2]);
    $display("FIGURE steady_end_ns %0.1f", u_memory.tile_start_ns[tiles - 1]);
    if (check_limit && per_tile > limit)
      fail($sformatf("%0.1f cycles per tile, limit %0.0f", per_tile, limit));
    if (check_stalls && real'(stalls) > stall_share * real'(last - first))
      fail($sformatf("axi_rd_rready low in %0d of %0d steady-state cycles with reads outstanding, limit %0.1f%%",
                     stalls, last - first, 100.0 * stall_share));
    else if (stalls > 0)
      $display("axi_rd_rready low in %0d of %0d steady-state cycles with reads outstanding",
               stalls, last - first);
  endtask

  // Resets
  // Every reset is held for exactly its minimum length: 4 ring cycles for
  // ring_rst_n, and 4 ring cycles plus 4 core cycles for core_rst_n.

  function automatic real ring_reset_ns();
    return 4.0 * RING_PERIOD_NS;
  endfunction

  function automatic real core_reset_ns();
    return 4.0 * RING_PERIOD_NS + 4.0 * core_period;
  endfunction

  // The pins fall and rise at whatever phase the caller has reached
  task automatic core_reset_now();
    core_rst_n = 1'b0;
    u_memory.allow_traffic = 1'b0;
    reset_reads = u_memory.outstanding_reads();
    reset_beat = u_memory.beat_index;
    #(core_reset_ns());
    core_rst_n = 1'b1;
  endtask

  task automatic ring_reset_now();
    ring_rst_n = 1'b0;
    #(ring_reset_ns());
    ring_rst_n = 1'b1;
  endtask

  task automatic both_resets_now();
    u_memory.allow_traffic = 1'b0;
    fork
      ring_reset_now();
      core_reset_now();
    join
  endtask

  task automatic pulse_core_reset();
    @(posedge core_clk);
    #0.2;
    core_reset_now();
  endtask

  task automatic pulse_both_resets();
    @(posedge core_clk);
    #0.2;
    both_resets_now();
  endtask

  // The ring domain is in reset until the second edge after its pin rises,
  // and the core domain, through its local reset stages, until the third, so
  // the first cycle after a reset is the one sampled on the edge after that
  task automatic to_first_ring_cycle();
    @(posedge ring_clk);
    @(negedge ring_clk);
  endtask

  task automatic to_first_core_cycle();
    repeat (3)
      @(posedge core_clk);
  endtask

  // One cycle earlier the core domain is still in reset
  task automatic to_last_core_reset_cycle();
    repeat (2)
      @(posedge core_clk);
  endtask

  task automatic power_on();
    first_resets();
    core_wait(60);
    after_reset_checks();
  endtask

  task automatic after_reset_checks();
    expect_register(ID, ID_VALUE);
    ring_write(STATUS, 32'h1 << RESET_SEEN, 1'b0);
    settle();
    expect_status(8'h00, 8'hFF, "after power-on");
  endtask

  task automatic expect_defaults();
    for (bit [11:0] address = 12'h010; address <= LAST_CONFIG; address += 12'h004)
      expect_register(address, readback(address, 32'h0));
    expect_register(CONTROL, 32'h0);
  endtask

  // Runs

  task automatic run_workload(input string figure, input real limit, input real stall_share);
    configure();
    run_frame(test_name, 1'b1);
    measure(figure, limit, 1'b1, 1'b1, stall_share);
  endtask

  task automatic run_idle();
    configure();
    strobe(1'b1, 1'b0);
    settle();
    expect_status(8'h09, 8'hFF, "when idle");
    $display("FIGURE idle_start_ns %0.1f", $realtime);
    core_wait(4000);
    $display("FIGURE idle_end_ns %0.1f", $realtime);
    expect_status(8'h09, 8'hFF, "after the idle time");
  endtask

  function automatic bit [31:0] case_value(input bit [11:0] address);
    for (int i = 0; i < 127 && case_registers[2 * i] != 32'hFFFF_FFFF; i++)
      if (case_registers[2 * i][11:0] == address)
        return case_registers[2 * i + 1];
    fail($sformatf("case has no register %03h", address));
    return 32'h0;
  endfunction

  // Both bounds of a clamp register moved by the same number of pixels
  function automatic bit [31:0] moved_clamp(input bit [31:0] value, input int pixels);
    bit [13:0] low;
    bit [13:0] high;
    low = value[13:0] + 14'(pixels);
    high = value[29:16] + 14'(pixels);
    return {2'b00, high, 2'b00, low};
  endfunction

  // Writes to the shadow that are never committed: the alternate target
  // layout and both clamps moved far enough to move some windows. The frame
  // must still take the committed set.
  task automatic run_far();
    configure();
    write_configuration(1'b1, 1'b0, 1'b0, 1'b0);
    ring_write(X_CLAMP, moved_clamp(case_value(X_CLAMP), 16), 1'b0);
    ring_write(Y_CLAMP, moved_clamp(case_value(Y_CLAMP), 8), 1'b0);
    settle();
    expect_status(8'h01, 8'hFF, "after shadow writes without a commit");
    run_frame(test_name, 1'b1);

    // a frame whose clamps bind on all four sides
    load_case("edges");
    configure();
    run_frame("edges", 1'b1);
  endtask

  // The write channel stalls enough that the gather paces the splat and the
  // read channel waits on depth releases. The read latency then falls from
  // 32 to 3 cycles after three windows, so windows that began with the long
  // lead get their refill words back before their last read, and the feeder
  // must hold them until the macro is free.
  task automatic run_holes();
    int waited;
    configure();
    u_memory.read_latency = 32;
    begin_frame(1'b0, 1'b0, 1'b0);
    strobe(1'b1, 1'b1);
    waited = 0;
    while (u_memory.frame_reads < 360 && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    if (u_memory.frame_reads < 360)
      fail($sformatf("holes: %0d reads before the latency change", u_memory.frame_reads));
    u_memory.read_latency = 3;
    finish_frame("holes");
  endtask

  // Hole fill across tile edges (left_edge case): columns 0 to 2 of every
  // tile have no splat and take the row's carried candidate or the pixel
  // above, or stay black in tile column 0
  task automatic run_left_edge();
    configure();
    run_frame("left_edge", 1'b1);
    tile_alone_segments();
  endtask

  // Carried candidates of black rows (black_rows case): tile (0, 0) is
  // black, so tile (1, 0) carries nothing in, and the holes at pixels 0 to 2
  // of its rows 1 to 15 must take the pixel above, at depth 0. A carried
  // candidate wrongly marked valid would beat it whatever its depth and
  // write black. In tile (1, 1) row 0 carries nothing and row 1 carries
  // depth 0, which its holes must take under the black row 0.
  task automatic run_black_rows();
    configure();
    run_frame("black_rows", 1'b1);
  endtask

  // Near-equal depths at pixel 31 (near_depths case): the row's candidate
  // for the next tile is the farther of pixel 31's left candidate and the
  // row above, which differ first at one bit while the lower bits order
  // them the other way. The next tile's pixel 0 is a hole under a pixel
  // above the nearer depth and at most the farther one, so it takes the
  // candidate only if the farther depth was carried.
  task automatic run_near_depths();
    configure();
    run_frame("near_depths", 1'b1);
  endtask

  // Tile (0, 0) as a frame of its own: its color window is written before
  // the gather starts and the write channel never stalls, so the gather
  // issues one segment a cycle in group order, and the lanes answer a fixed
  // time after each group's last segment. The 4 beats of a row then leave as
  // many cycles after the row before as the row's groups take segments, with
  // the counts from the model's requests and the scheduler's pick rule. A row
  // of fewer than 7 segment cycles is paced by the write path's address
  // stepping instead, which the specification leaves open, and its last
  // beats spill into the next row, so a row is held to its count only when
  // it and the row before it take 7 or more.
  task automatic tile_alone_segments();
    int checked;
    int previous;
    for (int i = 0; i < 4096; i++)
      case_segments[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", case_name, "/segments.hex"}, case_segments);
    if (case_segments[63] == 32'hFFFF_FFFF) begin
      fail({"no segment counts in case ", case_name});
      return;
    end
    write_configuration(1'b0, 1'b1, 1'b0, 1'b0);
    commit();
    begin_frame(1'b0, 1'b0, 1'b1);
    strobe(1'b1, 1'b1);
    finish_frame("tile (0, 0) alone");
    if (u_memory.beat_cycles.size() != 64) begin
      fail($sformatf("%0d write beats timed in tile (0, 0)", u_memory.beat_cycles.size()));
      return;
    end
    checked = 0;
    previous = 0;
    for (int row = 0; row < 16; row++) begin
      int segments;
      int cycles;
      segments = 0;
      for (int group = 4 * row; group < 4 * row + 4; group++)
        segments += int'(case_segments[group]);
      cycles = row > 0 ? u_memory.beat_cycles[4 * row + 3] - u_memory.beat_cycles[4 * row - 1] : 0;
      if (row > 0 && segments >= 7 && previous >= 7) begin
        checked++;
        if (cycles != segments)
          fail($sformatf("row %0d of tile (0, 0) took %0d cycles for %0d segments", row,
                         cycles, segments));
      end
      previous = segments;
    end
    $display("tile (0, 0): %0d rows paced by their segments, %0d cycles from the first beat to the last",
             checked, u_memory.beat_cycles[63] - u_memory.beat_cycles[0]);
    if (checked < 8)
      fail($sformatf("only %0d rows of tile (0, 0) are paced by their segments", checked));
  endtask

  // Round robin at the banks (arbitration case): lanes 0 and 1 keep one bank
  // busy, and lane 7 joins them there in every eighth word. The issue cycles
  // that the case gives per tile come from the lane FIFOs, the round robin
  // and the hold threshold of the specification, without the pipeline's
  // latency. Each steady-state tile must stay within 12 cycles of that. A
  // bank that served its lanes in a fixed order would leave lane 7 waiting
  // until lanes 0 and 1 ran empty, which costs that bank's tile tens of
  // cycles.
  task automatic run_arbitration();
    int tiles;
    for (int i = 0; i < 256; i++)
      case_issue[i] = 32'hFFFF_FFFF;
    $readmemh({"tests/cases/", case_name, "/issue.hex"}, case_issue);
    configure();
    run_frame("arbitration", 1'b1);
    tiles = frame_tiles_x * frame_tiles_y;
    for (int tile = 2; tile < tiles; tile++) begin
      int cycles;
      if (!u_memory.tile_start.exists(tile) || !u_memory.tile_start.exists(tile - 1)
          || case_issue[tile] == 32'hFFFF_FFFF) begin
        fail($sformatf("no timing for tile %0d", tile));
        return;
      end
      cycles = u_memory.tile_start[tile] - u_memory.tile_start[tile - 1];
      $display("tile %0d: %0d cycles, %0d issue cycles by the arbitration rule", tile, cycles,
               case_issue[tile]);
      if (cycles > int'(case_issue[tile]) + 12)
        fail($sformatf("tile %0d took %0d cycles, %0d by the arbitration rule", tile, cycles,
                       case_issue[tile]));
    end
  endtask

  // Test mode: scan_en and test_mode high and the chains fed at random. A
  // netlist shifts its flops then, so the ports are not judged until both
  // resets have brought the block back, and a frame must then match.
  task automatic run_scan();
    configure();
    strobe(1'b1, 1'b0);
    settle();
    expect_status(8'h09, 8'hFF, "before test mode");
    u_memory.go_offline();
    u_ring.go_offline();
    @(negedge core_clk);
    scan_en = 1'b1;
    test_mode = 1'b1;
    repeat (600) begin
      @(negedge core_clk);
      for (int chain = 0; chain < SCAN_PORTS; chain += 16)
        scan_in[chain +: 16] = 16'($urandom());
    end
    scan_en = 1'b0;
    test_mode = 1'b0;
    scan_in = '0;
    pulse_both_resets();
    core_wait(20);
    after_reset_checks();
    expect_defaults();
    configure();
    run_frame("after test mode", 1'b1);
  endtask

  task automatic run_quarter();
    configure();
    run_frame(test_name, 1'b1);
    measure("quarter_cycles_per_tile", 0.0, 1'b0, 1'b0, 0.0);
  endtask

  task automatic run_strobes();
    // not configured: both strobes are ignored, the start is flagged
    strobe(1'b1, 1'b0);
    core_wait(20);
    strobe(1'b0, 1'b1);
    core_wait(200);
    settle();
    expect_status(8'h01 << START_IGNORED, 8'hFF, "after strobes while not configured");

    // configured, nothing latched: the start is flagged, the commit clears the flag
    configure();
    expect_status(8'h01, 8'hFF, "after the first commit");
    strobe(1'b0, 1'b1);
    core_wait(200);
    settle();
    expect_status(8'h21, 8'hFF, "after a start with nothing latched");

    // zero pose latched, case pose committed
    write_configuration(1'b0, 1'b0, 1'b1, 1'b1);
    commit();
    strobe(1'b1, 1'b0);
    write_configuration(1'b0, 1'b0, 1'b0, 1'b1);
    commit();
    expect_status(8'h09, 8'hFF, "with the zero pose latched");

    // both strobes together: the latch goes first, so the frame runs on the case pose
    write_configuration(1'b0, 1'b0, 1'b1, 1'b1);
    begin_frame(1'b0, 1'b0, 1'b0);
    strobe(1'b1, 1'b1);

    // a start during the frame is flagged, and a commit and a latch change only the next frame
    core_wait(10);
    strobe(1'b0, 1'b1);
    settle();
    expect_status(8'h29, 8'hFD, "after a start during a frame");
    commit();
    strobe(1'b1, 1'b0);
    if (u_memory.frame_beats >= 64 * frame_tiles_x * frame_tiles_y)
      fail("the frame ended before the latch, so the latch during a frame went untested");
    finish_frame("both strobes");
    expect_status(8'h09, 8'hFF, "after the frame");

    // the next start takes the zero pose, so every pixel is RGBA 0
    begin_frame(1'b1, 1'b0, 1'b0);
    strobe(1'b0, 1'b1);
    finish_frame("zero pose");

    // a frame of no tiles ends at once
    write_configuration(1'b0, 1'b0, 1'b0, 1'b1);
    u_ring.request(1'b1, TILES, 32'h0);
    begin
      bit        error;
      bit [31:0] data;
      bit        dropped;
      u_ring.collect(error, data, dropped);
    end
    commit();
    strobe(1'b1, 1'b1);
    core_wait(300);
    settle();
    expect_status(8'h09, 8'hFF, "after a frame of no tiles");

    // error responses set sticky bits, and the data of a failed read is used
    configure();
    u_memory.read_error_at = u_memory.reads_accepted + 7;
    u_memory.write_error_at = u_memory.bursts_accepted + 3;
    run_frame("error responses", 1'b1);
    expect_status(8'hC9, 8'hFF, "after error responses");
    commit();
    expect_status(8'h09, 8'hFF, "after the commit that clears the error bits");

    start_over_commit();
  endtask

  // A frame start in each core cycle of a commit takes one whole set: the
  // one before the commit up to the cycle that applies it, the new one after.
  // The sets alternate between the two layouts, with open and crossed
  // clamps, so a frame that takes a clamp bound from the other set moves its
  // window and fails against the model.
  task automatic start_over_commit();
    int old_outcomes;
    int new_outcomes;
    bit current;
    int steps;

    write_configuration(1'b0, 1'b1, 1'b0, 1'b0, OPEN_CLAMPS);
    commit();
    current = 1'b0;
    old_outcomes = 0;
    new_outcomes = 0;
    if (!$value$plusargs("start_steps=%d", steps))
      steps = int'(4.0 * RING_PERIOD_NS / core_period);
    for (int step = 0; step < steps; step++) begin
      bit        error;
      bit [31:0] data;
      bit        dropped;
      write_configuration(!current, 1'b1, 1'b0, 1'b0, current ? OPEN_CLAMPS : CROSSED_CLAMPS);
      begin_frame(1'b0, 1'b1, 1'b1);
      start_commit();
      #(0.37 + core_period * step);
      strobe(1'b1, 1'b1);
      u_ring.collect(error, data, dropped);
      if (error || dropped)
        fail($sformatf("commit write: error %0d dropped %0d", error, dropped));
      commit_wait();
      finish_frame($sformatf("start %0d core cycles into a commit", step));
      if (u_memory.frame_layout == int'(!current))
        new_outcomes++;
      else
        old_outcomes++;
      current = !current;
    end
    $display("frame start during a commit: %0d took the old set, %0d the new one",
             old_outcomes, new_outcomes);
    if (old_outcomes == 0 || new_outcomes == 0)
      fail("the start steps do not span the commit");
  endtask

  task automatic run_ring();
    bit [31:0] patterns [bit [11:0]];
    bit [31:0] pattern;
    bit        error;
    bit        dropped;
    bit [31:0] data;

    // identity and errors
    expect_register(ID, ID_VALUE);
    ring_write(ID, 32'h1234_5678, 1'b1);
    expect_register(ID, ID_VALUE);
    for (int i = 0; i < 4; i++) begin
      bit [11:0] address;
      address = i == 0 ? 12'h00C : i == 1 ? 12'h088 : i == 2 ? 12'h200 : 12'hFFC;
      u_ring.access(1'b0, address, 32'h0, error, data, dropped);
      if (!error || data != 32'h0 || dropped)
        fail($sformatf("read of unknown %03h: error %0d data %08h", address, error, data));
      ring_write(address, 32'hFFFF_FFFF, 1'b1);
    end
    ring_write(STATUS, 32'h1 << RESET_SEEN, 1'b0);

    // every bit of every configuration register takes both values, and other
    // nodes' packets pass between the accesses
    for (int round = 0; round < 2; round++) begin
      for (bit [11:0] address = 12'h010; address <= LAST_CONFIG; address += 12'h004) begin
        pattern = round == 0 ? $urandom() : ~patterns[address];
        patterns[address] = pattern;
        ring_write(address, pattern, 1'b0);
        u_ring.foreign(1'b0, 1'b1, 6'(address[7:2] ^ 6'h15), address, ~pattern);
        expect_register(address, readback(address, pattern));
        u_ring.foreign(1'b1, 1'b0, 6'h2A, address, pattern);
      end
    end
    expect_register(CONTROL, 32'h0);
    u_ring.foreign(1'b0, 1'b0, 6'h2B, 12'h008, 32'h0);
    u_ring.foreign(1'b0, 1'b1, 6'h29, 12'h004, 32'h1);
    u_ring.foreign(1'b1, 1'b1, 6'h2A, 12'h004, 32'h1);
    u_ring.foreign(1'b0, 1'b0, 6'h00, 12'h000, 32'hFFFF_FFFF);
    u_ring.foreign(1'b0, 1'b1, 6'h3F, 12'hFFC, 32'h8000_1000);
    u_ring.drain();

    // writes while a commit is open get the busy error and are not applied
    u_ring.max_gap = 0;
    write_configuration(1'b0, 1'b0, 1'b0, 1'b0);
    u_ring.request(1'b1, CONTROL, 32'h1);
    u_ring.request(1'b1, DST_PITCH, 32'h0000_4000);
    u_ring.collect(error, data, dropped);
    if (error || dropped)
      fail("commit write refused");
    u_ring.collect(error, data, dropped);
    if (!error)
      fail("write during an open commit has no error bit");
    commit_wait();
    u_ring.request(1'b1, CONTROL, 32'h1);
    u_ring.request(1'b1, CONTROL, 32'h1);
    u_ring.collect(error, data, dropped);
    if (error || dropped)
      fail("commit write refused");
    u_ring.collect(error, data, dropped);
    if (!error)
      fail("second commit during an open commit has no error bit");
    commit_wait();
    for (int i = 0; i < 127 && case_registers[2 * i] != 32'hFFFF_FFFF; i++)
      expect_register(case_registers[2 * i][11:0],
                      readback(case_registers[2 * i][11:0], case_registers[2 * i + 1]));

    // a frame with foreign packets passing
    u_ring.max_gap = 3;
    begin_frame(1'b0, 1'b0, 1'b0);
    strobe(1'b1, 1'b1);
    for (int i = 0; i < 8; i++)
      u_ring.foreign(i[0], i[1], 6'(i * 9), 12'(i * 4), $urandom());
    finish_frame("ring");
  endtask

  // Core cycles in 9 ring cycles, which cover a commit handshake (about 7)
  // from the ring edge that takes the CONTROL write
  function automatic int commit_steps();
    int steps;
    if (!$value$plusargs("commit_steps=%d", steps))
      steps = int'(9.0 * RING_PERIOD_NS / core_period) + 1;
    return steps;
  endfunction

  // Returns on the ring edge that takes the data word of the commit
  task automatic start_commit();
    int commits_seen;
    commits_seen = u_ring.commit_words;
    u_ring.request(1'b1, CONTROL, 32'h1);
    wait (u_ring.commit_words != commits_seen);
  endtask

  // A strobe sampled on the third edge after the pin rises meets the core
  // domain still in reset and is dropped. One on the fourth edge is taken, and
  // flagged, because the core is not configured after its reset.
  task automatic core_reset_in_traffic(input bit writing, input bit strobe_in_reset);
    int       waited;
    bit [7:0] flag;
    string    when;
    begin_frame(1'b0, 1'b0, 1'b0);
    strobe(1'b1, 1'b1);
    waited = 0;
    while (!(writing ? u_memory.beat_index == 1 || u_memory.beat_index == 2
                     : u_memory.outstanding_reads() >= 4)
           && waited < 5000) begin
      @(posedge core_clk);
      waited++;
    end
    pulse_core_reset();
    $display("core reset with %0d reads outstanding and a burst at beat %0d",
             reset_reads, reset_beat);
    if (writing ? reset_beat == 0 : reset_reads == 0)
      fail(writing ? "no burst open at the core reset" : "no read outstanding at the core reset");

    if (strobe_in_reset) begin
      to_last_core_reset_cycle();
      flag = 8'h00;
      when = "after strobes in the last cycle of a core reset";
    end else begin
      to_first_core_cycle();
      flag = 8'h01 << START_IGNORED;
      when = "after strobes in the first cycle after a core reset";
    end
    strobe(1'b1, 1'b1);
    core_wait(200);
    settle();
    expect_status((8'h01 << RESET_SEEN) | flag, 8'hFF, when);
    ring_write(STATUS, 32'h1 << RESET_SEEN, 1'b0);
    expect_status(flag, 8'hFF, "after clearing core_reset_seen");

    // the shadow survives, so a commit alone configures the core again
    commit();
    expect_status(8'h01, 8'hFF, "after the commit");
    run_frame(writing ? "after a core reset in a burst" : "after a core reset with reads out", 1'b1);
  endtask

  task automatic run_reset_core();
    bit        error;
    bit [31:0] data;
    bit        dropped;
    int        steps;

    // reset in mid-traffic, once with reads outstanding and once inside a burst
    configure();
    core_reset_in_traffic(1'b0, 1'b1);
    core_reset_in_traffic(1'b1, 1'b0);

    // a core reset in each core cycle of a commit handshake abandons it
    steps = commit_steps();
    for (int step = 0; step < steps; step++) begin
      start_commit();
      #(0.37 + core_period * step);
      core_reset_now();
      u_ring.collect(error, data, dropped);
      if (error || dropped)
        fail($sformatf("commit write before a core reset: error %0d dropped %0d", error, dropped));
      core_wait(10);
      settle();
      expect_status(8'h01 << RESET_SEEN, 8'hFF,
                    $sformatf("after a core reset %0d core cycles into a commit", step));
      ring_write(STATUS, 32'h1 << RESET_SEEN, 1'b0);
    end
    $display("core reset in each of %0d core cycles of a commit", steps);
    commit();
    run_frame("after abandoned commits", 1'b1);

    commit_after_core_reset();
  endtask

  // A commit whose header reaches the node in ring cycle 0 to 6 after
  // core_rst_n rises. While the ring side still sees the core in reset it is
  // refused with the error bit and leaves the core unconfigured, otherwise it
  // applies the new set. The first is always refused, since core_alive cannot
  // have crossed yet, and every one from 43.8 ns on must be taken.
  task automatic commit_after_core_reset();
    bit alternate;
    bit taken;
    int refused;

    alternate = 1'b0;
    taken = 1'b0;
    refused = 0;
    for (int step = 0; step <= 6; step++) begin
      bit        error;
      bit [31:0] data;
      bit        dropped;
      real       rise_ns;
      real       delay_ns;

      alternate = !alternate;
      write_configuration(alternate, 1'b1, 1'b0, 1'b0);
      @(posedge core_clk);
      #0.2;

      // The driver puts a word on the ring one edge before the node takes it
      rise_ns = $realtime + core_reset_ns();
      fork
        core_reset_now();
        begin
          #(core_reset_ns() + (step - 1) * RING_PERIOD_NS);
          u_ring.request(1'b1, CONTROL, 32'h1);
        end
      join
      u_ring.collect(error, data, dropped);
      delay_ns = u_ring.header_ns - rise_ns;
      if (dropped) begin
        fail($sformatf("commit %0.1f ns after a core reset dropped", delay_ns));
        continue;
      end
      $display("commit %0.1f ns after core_rst_n rose: %s", delay_ns,
               error ? "refused" : "taken");

      if (error) begin
        refused++;
        if (taken)
          fail($sformatf("commit %0.1f ns after a core reset refused after an earlier one was taken",
                         delay_ns));
        if (delay_ns >= 4.0 * RING_PERIOD_NS + 4.0 * core_period)
          fail($sformatf("commit %0.1f ns after a core reset refused, past the 43.8 ns window",
                         delay_ns));
        core_wait(10);
        settle();
        expect_status(8'h00, (8'h01 << CONFIGURED) | (8'h01 << PENDING),
                      $sformatf("after a commit refused %0.1f ns after a core reset", delay_ns));
      end else begin
        taken = 1'b1;
        if (step == 0)
          fail($sformatf("commit %0.1f ns after a core reset taken in the first ring cycle",
                         delay_ns));
        commit_wait();
        begin_frame(1'b0, 1'b1, 1'b1);
        strobe(1'b1, 1'b1);
        finish_frame($sformatf("commit %0.1f ns after a core reset", delay_ns));
        if (u_memory.frame_layout != int'(alternate))
          fail($sformatf("commit %0.1f ns after a core reset: the frame took the old set",
                         delay_ns));
      end
      ring_write(STATUS, 32'h1 << RESET_SEEN, 1'b0);
    end
    if (refused == 0 || !taken)
      fail($sformatf("commits after a core reset: %0d refused, none taken", refused));
  endtask

  task automatic run_reset_ring();
    int old_outcomes;
    int new_outcomes;
    bit current;
    int steps;

    // reset in mid-frame: the frame completes and the shadow returns to defaults
    configure();
    begin_frame(1'b0, 1'b0, 1'b0);
    strobe(1'b1, 1'b1);
    wait_beats(40);
    @(negedge ring_clk);
    #2.1;
    ring_reset_now();
    to_first_ring_cycle();
    expect_register(DST_PITCH, 32'h0);
    expect_defaults();
    finish_frame("ring reset in mid-frame");
    expect_status(8'h09, 8'hFF, "after a ring reset in mid-frame");
    status_first_after_ring_reset();

    // a ring reset in each core cycle of a commit: the core keeps the old set or
    // takes the new one whole, so each frame lands in one layout and matches
    steps = commit_steps();
    write_configuration(1'b0, 1'b1, 1'b0, 1'b0);
    commit();
    begin_frame(1'b0, 1'b1, 1'b1);
    strobe(1'b1, 1'b1);
    finish_frame("single tile");
    current = 1'b0;
    old_outcomes = 0;
    new_outcomes = 0;
    for (int step = 0; step < steps; step++) begin
      real       delay;
      bit        error;
      bit [31:0] data;
      bit        dropped;
      delay = 0.37 + core_period * step;
      write_configuration(!current, 1'b1, 1'b0, 1'b0);
      start_commit();
      #(delay);
      ring_reset_now();
      to_first_ring_cycle();
      u_ring.request(1'b0, CONTROL, 32'h0);
      u_ring.collect(error, data, dropped);
      if (!dropped && error)
        fail("commit write refused");
      u_ring.collect(error, data, dropped);
      if (error || dropped || data != 32'h0)
        fail($sformatf("CONTROL read in the first cycle after a ring reset: error %0d dropped %0d data %08h",
                       error, dropped, data));
      u_ring.wait_cycles(6);
      expect_status(8'h09, 8'hFF, $sformatf("after a ring reset %0.2f ns into a commit", delay));
      begin_frame(1'b0, 1'b1, 1'b1);
      strobe(1'b1, 1'b1);
      finish_frame($sformatf("ring reset %0.2f ns into a commit", delay));
      if (u_memory.frame_layout == int'(!current))
        new_outcomes++;
      else
        old_outcomes++;
      if (u_memory.frame_layout >= 0)
        current = u_memory.frame_layout[0];
    end
    $display("ring reset during a commit: %0d kept the old set, %0d took the new one",
             old_outcomes, new_outcomes);
    if (old_outcomes == 0 || new_outcomes == 0)
      fail("the reset steps do not span the commit handshake");

    // an undisturbed commit takes the new set
    write_configuration(!current, 1'b1, 1'b0, 1'b0);
    commit();
    begin_frame(1'b0, 1'b1, 1'b1);
    strobe(1'b1, 1'b1);
    finish_frame("after the reset steps");
    if (u_memory.frame_layout != int'(!current))
      fail("a complete commit did not change the configuration");

    ring_reset_over_copy();
  endtask

  // The synchronizers between the domains have no reset, so STATUS as the
  // first access after a ring reset alone shows the core as it is, with
  // commit_pending and core_reset_seen at 0: 0x09 when idle, 0x0B in a frame
  task automatic status_first_after_ring_reset();
    int tiles;

    #1.7;
    ring_reset_now();
    to_first_ring_cycle();
    expect_status(8'h09, 8'hFF, "as the first access after a ring reset, idle");

    begin_frame(1'b0, 1'b0, 1'b0);
    strobe(1'b0, 1'b1);
    wait_beats(8);
    @(negedge ring_clk);
    #4.4;
    ring_reset_now();
    to_first_ring_cycle();
    expect_status(8'h0B, 8'hFF, "as the first access after a ring reset in mid-frame");
    tiles = frame_tiles_x * frame_tiles_y;
    if (u_memory.frame_responses >= 16 * tiles)
      fail("the frame ended before the STATUS read after the ring reset");
    finish_frame("STATUS first after a ring reset");
  endtask

  // The core edge after the node raises its commit request, which it does
  // two ring edges after the one that takes the CONTROL data word. Both
  // sweeps below count from here, so a constant error in that offset cancels.
  task automatic to_commit_anchor();
    start_commit();
    repeat (2)
      @(posedge ring_clk);
    @(posedge core_clk);
  endtask

  // One commit with a frame start or a ring reset pin fall between core
  // edges step and step + 1 after the anchor. Returns 1 when the frame that
  // follows takes the new set.
  task automatic commit_probe(input bit ring_reset, input int step, input bit alternate,
                              output bit new_set);
    bit        error;
    bit [31:0] data;
    bit        dropped;

    write_configuration(alternate, 1'b1, 1'b0, 1'b0);
    begin_frame(1'b0, 1'b1, 1'b1);
    to_commit_anchor();
    #(0.37 + core_period * step);
    if (ring_reset) begin
      ring_reset_now();
      to_first_ring_cycle();
      u_ring.collect(error, data, dropped);
      u_ring.wait_cycles(6);
      strobe(1'b1, 1'b1);
    end else begin
      strobe(1'b1, 1'b1);
      u_ring.collect(error, data, dropped);
      if (error || dropped)
        fail($sformatf("commit write: error %0d dropped %0d", error, dropped));
      commit_wait();
    end
    finish_frame($sformatf("%s %0d core edges after the commit request",
                           ring_reset ? "ring reset" : "frame start", step));
    new_set = u_memory.frame_layout == int'(alternate);
  endtask

  // A ring reset while a copy is tentative. RTL simulation has no setup
  // window, so the pin cannot split an edge with the commit request here,
  // but the discard path can be driven. A ring reset pin fall seen on a core
  // edge acts on the third edge, after two synchronizer stages. A frame
  // start seen on that edge takes the set as it stood before the second
  // edge (the edge of a latch in the same cycle), so it takes the old set
  // unless the commit was applied before then. Wherever a start one step
  // later still takes the old set, the copy is still tentative and a ring
  // reset must discard it.
  task automatic ring_reset_over_copy();
    int  start_switch;
    int  reset_switch;
    bit  current;
    bit  new_set;
    bit  seen_new;
    string outcomes;

    write_configuration(1'b0, 1'b1, 1'b0, 1'b0);
    commit();
    current = 1'b0;
    for (int sweep = 0; sweep < 2; sweep++) begin
      int switch_step;
      switch_step = -1;
      seen_new = 1'b0;
      outcomes = "";
      for (int step = 0; step <= 10; step++) begin
        commit_probe(sweep == 1, step, !current, new_set);
        outcomes = {outcomes, new_set ? "N" : "O"};
        if (new_set && !seen_new)
          switch_step = step;
        if (!new_set && seen_new)
          fail($sformatf("%s %0d edges after the commit request took the old set after a later one took the new",
                         sweep == 1 ? "ring reset" : "frame start", step));
        seen_new = seen_new || new_set;

        // A commit under a frame start completes, one under a ring reset may not
        if (sweep == 0)
          current = !current;
        else if (u_memory.frame_layout >= 0)
          current = u_memory.frame_layout[0];
      end
      $display("%s by core edge after the commit request, old (O) or new (N) set: %s",
               sweep == 1 ? "ring reset" : "frame start", outcomes);
      if (sweep == 0)
        start_switch = switch_step;
      else
        reset_switch = switch_step;
    end
    if (start_switch < 1 || reset_switch < 0)
      fail($sformatf("frame start sweep switches at %0d and ring reset sweep at %0d, not inside the steps",
                     start_switch, reset_switch));
    else if (reset_switch < start_switch - 1)
      fail($sformatf("ring reset at step %0d took the new set, where a frame start one step later still took the old one",
                     reset_switch));
  endtask

  // Both resets from time 0 at their minimum lengths, so nothing but the
  // resets acts on the random start state
  task automatic first_resets();
    both_resets_now();
  endtask

  // A frame from a start state in which the gather captures a group k = 3 on
  // its first edge in reset, with splat buffer outputs whose compare changes
  // when above_depth loads at that capture. The reset clears group_valid but
  // not the group register, so the frame's first edge still finds that
  // group. The bench cannot reach the state from the ports, so the run picks
  // it with its seed; most seeds give an ordinary start.
  task automatic run_reset_capture();
    configure();
    run_frame("after a capture in reset", 1'b1);
  endtask

  task automatic run_reset_both();
    int steps;

    configure();
    run_frame("after both resets", 1'b1);

    // core alone
    pulse_core_reset();
    core_wait(20);
    settle();
    expect_status(8'h01 << RESET_SEEN, 8'hFF, "after a core reset alone");
    ring_write(STATUS, 32'h1 << RESET_SEEN, 1'b0);
    commit();
    run_frame("after a core reset alone", 1'b1);

    // ring alone
    #3.1;
    ring_reset_now();
    to_first_ring_cycle();
    expect_defaults();
    expect_status(8'h09, 8'hFF, "after a ring reset alone");
    configure();
    run_frame("after a ring reset alone", 1'b1);

    // together in mid-frame
    begin_frame(1'b0, 1'b0, 1'b0);
    strobe(1'b1, 1'b1);
    wait_beats(40);
    pulse_both_resets();
    core_wait(20);
    after_reset_checks();
    expect_defaults();

    // together in each core cycle of a commit handshake: the commit is gone,
    // and the ring takes its first word after the reset
    steps = commit_steps();
    for (int step = 0; step < steps; step++) begin
      bit        error;
      bit [31:0] data;
      bit        dropped;
      start_commit();
      #(0.37 + core_period * step);
      both_resets_now();
      u_ring.collect(error, data, dropped);
      if (error && !dropped)
        fail("commit write refused");
      to_first_ring_cycle();
      u_ring.access(1'b0, CONTROL, 32'h0, error, data, dropped);
      if (error || dropped || data != 32'h0)
        fail($sformatf("CONTROL read after both resets: error %0d dropped %0d data %08h",
                       error, dropped, data));
      core_wait(10);
      settle();
      expect_status(8'h00, ~(8'h01 << RESET_SEEN),
                    $sformatf("after both resets %0d core cycles into a commit", step));
    end
    $display("both resets in each of %0d core cycles of a commit", steps);
    ring_write(STATUS, 32'h1 << RESET_SEEN, 1'b0);
    expect_status(8'h00, 8'hFF, "after the reset steps");
    expect_defaults();
    configure();
    run_frame("after both resets in mid-frame and during commits", 1'b1);
  endtask

  // Identity pose over 40 tiles (identity_wide case). Every sample lands on
  // its own pixel at the texel centre, so the case's expected frame is the
  // source itself and every pixel must repeat it.
  task automatic run_identity_wide();
    configure();
    run_frame("identity_wide", 1'b1);
    $display("identity_wide: %0d of %0d pixels differ from the source",
             u_memory.mismatched_pixels, 512 * frame_tiles_x * frame_tiles_y);
  endtask

  // Strobes swept across a commit (strobe_sweep case). Set A is regs.hex,
  // set B (regs_b.hex) has other buffers, pitches, target, pose and field,
  // and set C (regs_c.hex) is set B with a target of its own.
  localparam int SET_A = 0;
  localparam int SET_B = 1;
  localparam int SET_C = 2;
  localparam int SWEEP_MARGIN = 8;

  logic [31:0] set_b_registers [0:255];
  logic [31:0] set_c_registers [0:255];
  real         phase_limits [$];
  real         widest_band;
  real         band_low;
  real         band_high;

  function automatic string name_of_set(input int set);
    return set == SET_A ? "A" : set == SET_B ? "B" : "C";
  endfunction

  function automatic bit [31:0] set_entry(input int set, input int index);
    return set == SET_A ? case_registers[index]
         : set == SET_B ? set_b_registers[index] : set_c_registers[index];
  endfunction

  function automatic bit [31:0] value_in_set(input int set, input bit [11:0] address);
    for (int i = 0; i < 127 && set_entry(set, 2 * i) != 32'hFFFF_FFFF; i++)
      if (set_entry(set, 2 * i)[11:0] == address)
        return set_entry(set, 2 * i + 1);
    fail($sformatf("set %s has no register %03h", name_of_set(set), address));
    return 32'h0;
  endfunction

  // Writes the registers of a set that differ from those of the set in the
  // shadow, or all of them when previous is negative
  task automatic write_set(input int set, input int previous);
    int        count;
    bit        error;
    bit [31:0] data;
    bit        dropped;
    count = 0;
    for (int i = 0; i < 127 && set_entry(set, 2 * i) != 32'hFFFF_FFFF; i++) begin
      bit [11:0] address;
      bit [31:0] value;
      address = set_entry(set, 2 * i)[11:0];
      value = set_entry(set, 2 * i + 1);
      if (previous >= 0 && value == value_in_set(previous, address))
        continue;
      u_ring.request(1'b1, address, value);
      count++;
    end
    repeat (count) begin
      u_ring.collect(error, data, dropped);
      if (error || dropped)
        fail($sformatf("write of set %s: error %0d, dropped %0d", name_of_set(set), error,
                       dropped));
    end
  endtask

  function automatic logic [39:0] target_of(input int set);
    bit [31:0] high;
    high = value_in_set(set, DST_BASE_HI);
    return {high[7:0], value_in_set(set, DST_BASE_LO)};
  endfunction

  // The ring edge that takes the CONTROL data word is placed in a band of
  // phases against the core clock inside which none of the next 10 ring
  // edges changes its place among the core edges. Every step then meets the
  // commit's core side in the same cycles, whichever ring edge raises the
  // request, and step k falls k core edges after the same edge of it. The
  // phases at which one of those edges meets a core edge bound the bands,
  // and the first step takes the first band it falls in that is nearly as
  // wide as the widest.
  task automatic find_phase_limits();
    phase_limits.delete();
    phase_limits.push_back(0.0);
    phase_limits.push_back(1.0);
    for (int ring_edge = 1; ring_edge <= 10; ring_edge++) begin
      real position;
      position = ring_edge * RING_PERIOD_NS / core_edge_period_ns;
      phase_limits.push_back(1.0 - (position - $floor(position)));
    end
    phase_limits.sort();
    widest_band = 0.0;
    for (int i = 1; i < phase_limits.size(); i++)
      if (phase_limits[i] - phase_limits[i - 1] > widest_band)
        widest_band = phase_limits[i] - phase_limits[i - 1];
    band_low = 1.0;
    band_high = 0.0;
  endtask

  // The first call picks the band, 2% of a core period inside its limits
  function automatic bit in_phase_band(input real phase);
    if (band_low < band_high)
      return phase > band_low && phase < band_high;
    for (int i = 1; i < phase_limits.size(); i++)
      if (phase > phase_limits[i - 1] + 0.02 && phase < phase_limits[i] - 0.02
          && phase_limits[i] - phase_limits[i - 1] >= 0.9 * widest_band) begin
        band_low = phase_limits[i - 1] + 0.02;
        band_high = phase_limits[i] - 0.02;
        $display("strobe sweep: data word edge at %0.3f to %0.3f of a %0.3f ns core period",
                 band_low, band_high, core_edge_period_ns);
        return 1'b1;
      end
    return 1'b0;
  endfunction

  // A commit whose data word the node takes on a ring edge in the band, with
  // the strobes sampled on the core edge step edges after the first core
  // edge that follows that ring edge (the anchor). A word queued on a falling
  // ring edge is driven on the next rising edge, the header is taken on the
  // one after, and the data word 25 ns after queueing.
  task automatic sweep_step(input bit latch, input int step, output int anchor_cycle,
                            output int sample_cycle);
    real data_ns;
    real phase;
    int  before_anchor;
    int  commits_seen;
    int  waited;

    waited = 0;
    do begin
      @(negedge ring_clk);
      data_ns = $realtime + 2.5 * RING_PERIOD_NS;
      phase = (data_ns - core_edge_ns) / core_edge_period_ns;
      phase = phase - $floor(phase);
      waited++;
    end while (!in_phase_band(phase) && waited < 1000);
    if (waited >= 1000)
      fail("no ring edge in the phase band in 1,000 ring cycles");
    before_anchor = int'($floor((data_ns - core_edge_ns) / core_edge_period_ns));
    if (step < 1 - before_anchor)
      fail($sformatf("sweep step %0d lies before the commit is queued", step));

    commits_seen = u_ring.commit_words;
    u_ring.request(1'b1, CONTROL, 32'h1);
    fork
      begin
        wait (u_ring.commit_words != commits_seen);
        if ($realtime < data_ns - 0.01 || $realtime > data_ns + 0.01)
          fail($sformatf("CONTROL data word taken at %0.3f ns, expected %0.3f", $realtime,
                         data_ns));
        @(posedge core_clk);
        anchor_cycle = core_cycle;
      end
      begin
        repeat (before_anchor + step)
          @(posedge core_clk);
        @(negedge core_clk);
        dc_pose_latch = latch;
        dc_frame_start = 1'b1;
        @(posedge core_clk);
        sample_cycle = core_cycle;
        @(negedge core_clk);
        dc_pose_latch = 1'b0;
        dc_frame_start = 1'b0;
      end
    join
    if (sample_cycle - anchor_cycle != step)
      fail($sformatf("sweep step %0d sampled %0d core edges after the anchor", step,
                     sample_cycle - anchor_cycle));
  endtask

  // One sweep, committing set "to" and set "from" in turn, from set "from"
  // committed and in the shadow. Every frame must land whole in the target
  // of the set committed before or after the step and match it, and the
  // outcome must change from the old set to the new one exactly once, with
  // SWEEP_MARGIN steps or more on either side. Returns the set left in the
  // shadow.
  task automatic sweep(input bit latch, input int from, input int to, input int first,
                       input int last, output int shadow);
    string kind;
    string outcomes;
    string broken;
    int    current;
    int    other;
    int    switches;
    int    switch_step;
    bit    previous_new;

    kind = latch ? "both strobes" : "frame start alone";
    current = from;
    other = to;
    outcomes = "";
    broken = "";
    switches = 0;
    switch_step = first - 1;
    previous_new = 1'b0;
    write_set(other, current);
    for (int step = first; step <= last; step++) begin
      int        anchor_cycle;
      int        sample_cycle;
      int        errors_before;
      bit        error;
      bit [31:0] data;
      bit        dropped;
      bit        whole;
      bit        new_set;

      begin_frame(1'b0, 1'b0, 1'b1);
      u_memory.add_target(target_of(current), int'(value_in_set(current, DST_PITCH)));
      u_memory.add_target(target_of(other), int'(value_in_set(other, DST_PITCH)));
      errors_before = u_memory.errors;
      sweep_step(latch, step, anchor_cycle, sample_cycle);
      u_ring.collect(error, data, dropped);
      if (error || dropped)
        fail($sformatf("commit write: error %0d, dropped %0d", error, dropped));
      commit_wait();

      // The next step commits the set that was current, so it goes to the
      // shadow while this frame runs
      write_set(current, other);
      finish_frame($sformatf("%s, step %0d, %s to %s", kind, step, name_of_set(current),
                             name_of_set(other)));
      whole = u_memory.errors == errors_before && u_memory.frame_layout >= 0;
      new_set = u_memory.frame_layout == 1;
      $display("%s, step %0d (strobes on core cycle %0d): %s to %s, frame in %s target, %s",
               kind, step, sample_cycle, name_of_set(current), name_of_set(other),
               u_memory.frame_layout < 0 ? "no" : {name_of_set(new_set ? other : current), "'s"},
               whole ? "whole" : $sformatf("not whole, %0d pixels differ",
                                           u_memory.mismatched_pixels));
      outcomes = {outcomes, whole ? (new_set ? "N" : "O") : (new_set ? "n" : "o")};
      if (!whole)
        broken = {broken, $sformatf(" %0d", step)};
      if (new_set != previous_new)
        switches++;
      if (new_set && !previous_new)
        switch_step = step;
      previous_new = new_set;
      shadow = current;
      current = other;
      other = shadow;
    end

    $display("%s, steps %0d to %0d, old (O) or new (N) set, lower case where not whole: %s",
             kind, first, last, outcomes);
    if (broken != "")
      fail($sformatf("%s: frames not whole at steps%s", kind, broken));
    if (switches == 0)
      fail($sformatf("%s: no step takes the new set", kind));
    else if (switches != 1)
      fail($sformatf("%s: the outcome changes %0d times between the old and the new set",
                     kind, switches));
    else if (switch_step - first < SWEEP_MARGIN || last - switch_step + 1 < SWEEP_MARGIN)
      fail($sformatf("%s: the new set first at step %0d, fewer than %0d steps from an end",
                     kind, switch_step, SWEEP_MARGIN));
    else
      $display("%s: the new set from step %0d on", kind, switch_step);
  endtask

  // Both strobes between sets A and B, then the start alone between sets A
  // and C with set A latched. A start alone keeps the latched pose and field,
  // so its frames are set A's frame, or set B's buffers seen through A's pose
  // and field in C's target, which the case lists as C's frame.
  task automatic run_strobe_sweep();
    int first;
    int last;
    int shadow;
    for (int i = 0; i < 256; i++) begin
      set_b_registers[i] = 32'hFFFF_FFFF;
      set_c_registers[i] = 32'hFFFF_FFFF;
    end
    $readmemh({"tests/cases/", case_name, "/regs_b.hex"}, set_b_registers);
    $readmemh({"tests/cases/", case_name, "/regs_c.hex"}, set_c_registers);
    if (set_b_registers[0] == 32'hFFFF_FFFF || set_c_registers[0] == 32'hFFFF_FFFF) begin
      fail({"no second or third set in case ", case_name});
      return;
    end
    if (!$value$plusargs("sweep_first=%d", first))
      first = 0;
    if (!$value$plusargs("sweep_last=%d", last))
      last = 52;
    find_phase_limits();

    write_set(SET_A, -1);
    commit();
    sweep(1'b1, SET_A, SET_B, first, last, shadow);

    write_set(SET_A, shadow);
    commit();
    strobe(1'b1, 1'b0);
    settle();
    expect_status(8'h09, 8'hFF, "with set A committed and latched");
    sweep(1'b0, SET_A, SET_C, first, last, shadow);
  endtask

  // Main sequence

  function automatic string default_case(input string name);
    case (name)
      "workload", "idle", "quarter": return "workload";
      "conflict_free":               return "conflict_free";
      "holes":                       return "holes";
      "conflicts":                   return "conflicts";
      "far":                         return "far";
      "left_edge":                   return "left_edge";
      "arbitration":                 return "arbitration";
      "black_rows":                  return "black_rows";
      "near_depths":                 return "near_depths";
      "identity_wide":               return "identity_wide";
      "strobe_sweep":                return "strobe_sweep";
      "divide_range":                return "divide_range";
      default:                       return "small";
    endcase
  endfunction

  task automatic apply_settings(input string name);
    u_memory.read_latency = 20;
    u_memory.read_interval = 1;
    u_memory.address_stall_percent = 0;
    u_memory.write_stall_percent = 0;
    u_memory.response_jitter = 0;
    u_memory.read_error_at = 0;
    u_memory.write_error_at = 0;
    u_ring.max_gap = 0;
    case (name)
      "quarter": u_memory.read_interval = 4;
      "holes": begin
        u_memory.address_stall_percent = 20;
        u_memory.write_stall_percent = 60;
        u_memory.response_jitter = 6;
      end
      "ring":    u_ring.max_gap = 3;
      "strobes": u_ring.max_gap = 1;
      default: ;
    endcase
  endtask

  task automatic run_test(input string name);
    case (name)
      "workload":      run_workload("cycles_per_tile", 150.0, 0.01);
      "conflict_free": run_workload("cycles_per_tile", 120.0, 0.0);
      "idle":          run_idle();
      "quarter":       run_quarter();
      "holes":         run_holes();
      "conflicts":     begin configure(); run_frame("conflicts", 1'b1); end
      "far":           run_far();
      "strobes":       run_strobes();
      "ring":          run_ring();
      "reset_core":    run_reset_core();
      "reset_ring":    run_reset_ring();
      "reset_both":    run_reset_both();
      "reset_capture": run_reset_capture();
      "left_edge":     run_left_edge();
      "arbitration":   run_arbitration();
      "black_rows":    run_black_rows();
      "near_depths":   run_near_depths();
      "scan":          run_scan();
      "identity_wide": run_identity_wide();
      "strobe_sweep":  run_strobe_sweep();
      "divide_range":  begin configure(); run_frame("divide_range", 1'b1); end
      default:         fail({"unknown test ", name});
    endcase
  endtask

  initial begin
    int    seed;
    int    value;
    string then_name;

    if (!$value$plusargs("test=%s", test_name))
      test_name = "workload";

    // The pins start high and fall once the run begins, so that the
    // synchronizers' asynchronous assertion acts in simulation whatever
    // state the flops start in. With the pins merely low from time 0, a
    // random start can leave a synchronizer released until the first edge.
    core_rst_n = 1'b1;
    ring_rst_n = 1'b1;

    // step past time 0, after the memory model and ring driver have set their defaults
    #0.01;
    if (!$value$plusargs("case=%s", case_name))
      case_name = default_case(test_name);
    if ($value$plusargs("seed=%d", seed))
      void'($urandom(seed));

    // test settings, then plusarg overrides
    apply_settings(test_name);
    if ($value$plusargs("rd_latency=%d", value))
      u_memory.read_latency = value;
    if ($value$plusargs("rd_interval=%d", value))
      u_memory.read_interval = value;
    if ($value$plusargs("rd_error=%d", value))
      u_memory.read_error_at = value;
    if ($value$plusargs("wr_error=%d", value))
      u_memory.write_error_at = value;
    if ($value$plusargs("ar_stall=%d", value))
      u_memory.address_stall_percent = value;
    if ($value$plusargs("wr_stall=%d", value))
      u_memory.write_stall_percent = value;
    if ($value$plusargs("ring_gap=%d", value))
      u_ring.max_gap = value;

    load_case(case_name);
    $display("test %s on case %s, core clock %0.5f ns", test_name, case_name, core_period);

    power_on();

    run_test(test_name);

    // A second test may follow in the same run, on its own case and settings
    if ($value$plusargs("then=%s", then_name)) begin
      case_name = default_case(then_name);
      apply_settings(then_name);
      load_case(case_name);
      $display("then test %s on case %s", then_name, case_name);
      run_test(then_name);
    end

    core_wait(50);
    finish_run();
  end

endmodule
