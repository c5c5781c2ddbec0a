// AXI4 memory on the read and write masters of the frame extrapolator
`timescale 1ns/1ps

module fx_axi_memory (
  input  logic         clk,
  input  logic         rst_n,

  input  logic         arvalid,
  output logic         arready,
  input  logic [39:0]  araddr,
  input  logic [7:0]   arlen,
  input  logic [2:0]   arsize,
  input  logic [1:0]   arburst,
  output logic         rvalid,
  input  logic         rready,
  output logic [511:0] rdata,
  output logic [1:0]   rresp,
  output logic         rlast,

  input  logic         awvalid,
  output logic         awready,
  input  logic [39:0]  awaddr,
  input  logic [7:0]   awlen,
  input  logic [2:0]   awsize,
  input  logic [1:0]   awburst,
  input  logic         wvalid,
  output logic         wready,
  input  logic [255:0] wdata,
  input  logic [31:0]  wstrb,
  input  logic         wlast,
  output logic         bvalid,
  input  logic         bready,
  output logic [1:0]   bresp
);

  localparam int LINES = 16384;
  localparam int BEATS = 32768;
  localparam int MAX_OUTSTANDING = 32;
  localparam logic [1:0] OKAY = 2'b00;
  localparam logic [1:0] SLVERR = 2'b10;
  localparam logic [511:0] UNLOADED_LINE = {16{32'hDEAD_10AD}};
  localparam logic [255:0] UNLOADED_BEAT = {8{32'hDEAD_BEA7}};
  localparam logic [39:0] ALTERNATE_OFFSET = 40'h01_0000_0000;

  typedef struct {
    logic [39:0] address;
    int          due;
    logic [1:0]  response;
  } read_t;

  typedef struct {
    logic [255:0] data;
    logic [31:0]  strobe;
    logic         last;
    int           cycle;
    real          time_ns;
  } beat_t;

  typedef struct {
    int         due;
    logic [1:0] response;
  } write_response_t;

  logic [511:0] lines [0:LINES-1];
  logic [255:0] expected [0:BEATS-1];
  bit           loaded [0:LINES-1];
  bit           written [0:BEATS-1];

  // Settings, written by the testbench before traffic
  int read_latency;
  int read_interval;
  int address_stall_percent;
  int write_stall_percent;
  int response_delay;
  int response_jitter;
  int read_error_at;
  int write_error_at;

  // Frame under check
  bit          allow_traffic;
  logic [39:0] frame_base;
  int          frame_pitch;
  int          frame_tiles_x;
  int          frame_tiles_y;
  bit          frame_zero;
  bit          frame_alternate;
  int          frame_layout;
  int          frame_beats;
  int          frame_bursts;
  int          frame_responses;
  int          frame_reads;
  int          tile_start [int];
  int          mismatched_pixels;
  real         tile_start_ns [int];
  int          stall_cycles [$];
  int          beat_cycles [$];

  // Channel state
  read_t           reads [$];
  logic [39:0]     addresses [$];
  beat_t           beats [$];
  write_response_t responses [$];
  int              beat_index;
  int              cycle;
  int              last_read_cycle;
  int              reads_accepted;
  int              bursts_accepted;
  int              low_edges;
  int              high_edges;
  bit              judging;
  int              errors;
  int              mismatches;
  int              loaded_lines;

  // Targets of a frame that may land in one of several sets, each with its
  // own expected data at its own address
  int          target_count;
  logic [39:0] target_base [0:3];
  int          target_pitch [0:3];

  bit           read_waiting;
  logic [52:0]  read_held;
  bit           address_waiting;
  logic [52:0]  address_held;
  bit           data_waiting;
  logic [288:0] data_held;

  initial begin
    arready = 1'b0;
    rvalid = 1'b0;
    rdata = '0;
    rresp = OKAY;
    rlast = 1'b0;
    awready = 1'b0;
    wready = 1'b0;
    bvalid = 1'b0;
    bresp = OKAY;
    read_latency = 20;
    read_interval = 1;
    address_stall_percent = 0;
    write_stall_percent = 0;
    response_delay = 3;
    response_jitter = 0;
    read_error_at = 0;
    write_error_at = 0;
    allow_traffic = 1'b0;
    frame_base = '0;
    frame_pitch = 0;
    frame_tiles_x = 0;
    frame_tiles_y = 0;
    frame_zero = 1'b0;
    frame_alternate = 1'b0;
    frame_layout = -1;
    frame_beats = 0;
    frame_bursts = 0;
    frame_responses = 0;
    frame_reads = 0;
    beat_index = 0;
    cycle = 0;
    last_read_cycle = -1000;
    reads_accepted = 0;
    bursts_accepted = 0;
    low_edges = 0;
    high_edges = 0;
    judging = 1'b0;
    errors = 0;
    mismatches = 0;
    loaded_lines = 0;
    mismatched_pixels = 0;
    target_count = 0;
    read_waiting = 1'b0;
    read_held = '0;
    address_waiting = 1'b0;
    address_held = '0;
    data_waiting = 1'b0;
    data_held = '0;
  end

  function automatic void fail(input string message);
    errors++;
    if (errors <= 20)
      $display("ERROR axi at %0.1f ns: %s", $realtime, message);
  endfunction

  // Case data

  function automatic void load(input string directory);
    for (int line = 0; line < LINES; line++)
      lines[line] = UNLOADED_LINE;
    for (int beat = 0; beat < BEATS; beat++)
      expected[beat] = UNLOADED_BEAT;
    $readmemh({directory, "/mem.hex"}, lines);
    $readmemh({directory, "/expect.hex"}, expected);
    loaded_lines = 0;
    for (int line = 0; line < LINES; line++) begin
      loaded[line] = lines[line] != UNLOADED_LINE;
      if (loaded[line])
        loaded_lines++;
    end
    if (loaded_lines == 0)
      fail({"no source data in ", directory, "/mem.hex"});
  endfunction

  function automatic void begin_frame(input logic [39:0] base, input int pitch,
                                      input int tiles_x, input int tiles_y,
                                      input bit zero, input bit alternate);
    frame_base = base;
    frame_pitch = pitch;
    frame_tiles_x = tiles_x;
    frame_tiles_y = tiles_y;
    frame_zero = zero;
    frame_alternate = alternate;
    frame_layout = -1;
    frame_beats = 0;
    frame_bursts = 0;
    frame_responses = 0;
    frame_reads = 0;
    mismatches = 0;
    mismatched_pixels = 0;
    target_count = 0;
    tile_start.delete();
    tile_start_ns.delete();
    stall_cycles.delete();
    beat_cycles.delete();
    for (int beat = 0; beat < BEATS; beat++)
      written[beat] = 1'b0;
    allow_traffic = 1'b1;
  endfunction

  // Called after begin_frame, once for each target the frame may take
  function automatic void add_target(input logic [39:0] base, input int pitch);
    target_base[target_count] = base;
    target_pitch[target_count] = pitch;
    target_count++;
  endfunction

  function automatic int outstanding_reads();
    return reads.size();
  endfunction

  // Write checks

  function automatic bit locate(input logic [39:0] address, input int layout,
                                output int row, output int column);
    logic [39:0] base;
    logic [39:0] difference;
    longint      pitch;
    longint      offset;
    row = 0;
    column = 0;
    if (target_count > 0) begin
      base = target_base[layout];
      pitch = longint'(target_pitch[layout]);
    end else begin
      base = layout == 1 ? frame_base + ALTERNATE_OFFSET : frame_base;
      pitch = layout == 1 ? 2 * longint'(frame_pitch) : longint'(frame_pitch);
    end
    if (address < base || pitch == 0)
      return 1'b0;
    difference = address - base;
    offset = longint'(difference);
    row = int'(offset / pitch);
    column = int'(offset % pitch);
    return offset / pitch < 16 * frame_tiles_y && column < 128 * frame_tiles_x;
  endfunction

  function automatic void report_mismatch(input logic [39:0] address, input int row,
                                          input int column, input logic [255:0] data,
                                          input logic [255:0] want);
    int pixel;
    mismatches++;
    for (int lane = 0; lane < 8; lane++)
      if (data[32 * lane +: 32] != want[32 * lane +: 32])
        mismatched_pixels++;
    pixel = 0;
    while (pixel < 7 && data[32 * pixel +: 32] == want[32 * pixel +: 32])
      pixel++;
    fail($sformatf("pixel (%0d, %0d) at %010h: %08h, expected %08h",
                   column / 4 + pixel, row, address + 4 * pixel,
                   data[32 * pixel +: 32], want[32 * pixel +: 32]));
  endfunction

  function automatic void check_beat(input logic [39:0] address, input beat_t beat);
    int          row;
    int          column;
    int          layout;
    int          burst;
    int          tile;
    int          expect_row;
    int          expect_column;
    logic [39:0] home;
    logic [255:0] want;

    burst = frame_beats / 4;
    tile = burst / 16;
    expect_row = frame_tiles_x > 0 ? 16 * (tile / frame_tiles_x) + burst % 16 : 0;
    expect_column = frame_tiles_x > 0 ? 128 * (tile % frame_tiles_x) + 32 * (frame_beats % 4) : 0;
    if (frame_beats % 64 == 0) begin
      tile_start[tile] = beat.cycle;
      tile_start_ns[tile] = beat.time_ns;
    end
    beat_cycles.push_back(beat.cycle);
    frame_beats++;

    layout = -1;
    if (target_count > 0) begin
      for (int target = 0; target < target_count && layout < 0; target++)
        if (locate(address, target, row, column))
          layout = target;
    end else if (locate(address, 0, row, column))
      layout = 0;
    else if (frame_alternate && locate(address, 1, row, column))
      layout = 1;
    if (layout < 0) begin
      fail($sformatf("write at %010h outside the target frame", address));
      return;
    end
    if (frame_layout < 0)
      frame_layout = layout;
    else if (layout != frame_layout)
      fail($sformatf("write at %010h mixes the two configurations in one frame", address));

    if (row != expect_row || column != expect_column)
      fail($sformatf("write at %010h is row %0d byte %0d, expected row %0d byte %0d",
                     address, row, column, expect_row, expect_column));

    if (target_count > 0)
      home = address;
    else
      home = frame_base + 40'(row) * 40'(frame_pitch) + 40'(column);
    if (home >= 40'(BEATS * 32)) begin
      fail($sformatf("target beat %010h beyond the expected data", home));
      return;
    end
    if (written[home[19:5]])
      fail($sformatf("beat at %010h written twice in one frame", address));
    written[home[19:5]] = 1'b1;

    want = frame_zero ? '0 : expected[home[19:5]];
    if (!frame_zero && want == UNLOADED_BEAT)
      fail($sformatf("no expected data for the beat at %010h", home));
    else if (beat.data != want)
      report_mismatch(address, row, column, beat.data, want);
  endfunction

  function automatic void take_read();
    if (!allow_traffic)
      fail($sformatf("read at %010h while no frame runs", araddr));
    if (arlen != 8'd0 || arsize != 3'd6 || arburst != 2'd1)
      fail($sformatf("read at %010h with arlen %0d arsize %0d arburst %0d",
                     araddr, arlen, arsize, arburst));
    if (araddr[5:0] != 6'd0)
      fail($sformatf("read at %010h not on a 64-byte line", araddr));
    if (int'(araddr[11:0]) + 64 * (int'(arlen) + 1) > 4096)
      fail($sformatf("read at %010h crosses a 4 KB boundary", araddr));
    if (araddr >= 40'(LINES * 64))
      fail($sformatf("read at %010h beyond the 1 MB memory", araddr));
    else if (!loaded[araddr[19:6]])
      fail($sformatf("read at %010h outside the source buffers", araddr));
    reads_accepted++;
    frame_reads++;
    reads.push_back('{araddr, cycle + read_latency,
                      reads_accepted == read_error_at ? SLVERR : OKAY});
    if (reads.size() > MAX_OUTSTANDING)
      fail($sformatf("%0d reads outstanding", reads.size()));
  endfunction

  function automatic void take_address();
    if (!allow_traffic)
      fail($sformatf("write address %010h while no frame runs", awaddr));
    if (awlen != 8'd3 || awsize != 3'd5 || awburst != 2'd1)
      fail($sformatf("write at %010h with awlen %0d awsize %0d awburst %0d",
                     awaddr, awlen, awsize, awburst));
    if (awaddr[6:0] != 7'd0)
      fail($sformatf("write at %010h not on 128 bytes", awaddr));
    if (int'(awaddr[11:0]) + 32 * (int'(awlen) + 1) > 4096)
      fail($sformatf("write at %010h crosses a 4 KB boundary", awaddr));
    addresses.push_back(awaddr);
  endfunction

  function automatic void pair_beat();
    beat_t       beat;
    logic [39:0] address;
    beat = beats.pop_front();
    address = addresses[0] + 40'(32 * beat_index);
    if (beat.strobe != '1)
      fail($sformatf("write at %010h with wstrb %08h", address, beat.strobe));
    if (beat.last != (beat_index == 3))
      fail($sformatf("wlast %0d on beat %0d of the burst at %010h",
                     beat.last, beat_index, addresses[0]));
    check_beat(address, beat);
    beat_index++;
    if (beat_index == 4) begin
      beat_index = 0;
      void'(addresses.pop_front());
      bursts_accepted++;
      frame_bursts++;
      responses.push_back('{cycle + response_delay + (response_jitter > 0 ? $urandom_range(response_jitter) : 0),
                            bursts_accepted == write_error_at ? SLVERR : OKAY});
    end
  endfunction

  // No port of the design may take a transfer while its core domain is in reset
  function automatic void check_quiet(input string when);
    if (arvalid || rready || awvalid || wvalid || bready)
      fail($sformatf("arvalid %0d rready %0d awvalid %0d wvalid %0d bready %0d %s",
                     arvalid, rready, awvalid, wvalid, bready, when));
  endfunction

  // In test mode a netlist shifts its flops, and the ports carry nothing
  // until the next core reset
  function automatic void go_offline();
    judging = 1'b0;
    allow_traffic = 1'b0;
    drop_all();
    arready <= 1'b0;
    rvalid <= 1'b0;
    rlast <= 1'b0;
    awready <= 1'b0;
    wready <= 1'b0;
    bvalid <= 1'b0;
  endfunction

  function automatic void drop_all();
    reads.delete();
    addresses.delete();
    beats.delete();
    responses.delete();
    beat_index = 0;
    read_waiting = 1'b0;
    address_waiting = 1'b0;
    data_waiting = 1'b0;
  endfunction

  // The handshake outputs fall with core_rst_n, with no clock edge, and
  // must not rise while it is low. The 1 ps wait lets the asynchronous
  // clear settle.
  always @(negedge rst_n) begin
    #0.001;
    if (!rst_n)
      check_quiet("1 ps after core_rst_n fell");
  end

  always @(arvalid or rready or awvalid or wvalid or bready)
    if (!rst_n)
      check_quiet("with core_rst_n low");

  always @(posedge clk) begin
    cycle++;

    // The outputs stay low through the fourth edge after the pin rises
    if (!rst_n) begin
      low_edges++;
      high_edges = 0;
      check_quiet("on a core edge with core_rst_n low");
      if (low_edges >= 2)
        judging = 1'b1;
      drop_all();
      arready <= 1'b0;
      rvalid <= 1'b0;
      rlast <= 1'b0;
      awready <= 1'b0;
      wready <= 1'b0;
      bvalid <= 1'b0;
    end else begin
      low_edges = 0;
      if (judging && high_edges < 4)
        check_quiet("before the core reset has been released");
      high_edges++;
    end

    if (judging && rst_n) begin

      // read address
      if (read_waiting && (!arvalid || read_held != {araddr, arlen, arsize, arburst}))
        fail("read address dropped or changed before arready");
      if (!rready && reads.size() > 0)
        stall_cycles.push_back(cycle);
      if (rvalid && rready) begin
        void'(reads.pop_front());
        last_read_cycle = cycle;
      end
      if (arvalid && arready)
        take_read();
      read_waiting = arvalid && !arready;
      read_held = {araddr, arlen, arsize, arburst};

      // read data, in order, at most one beat a cycle
      if (!(rvalid && !rready)) begin
        if (reads.size() > 0 && reads[0].due <= cycle
            && cycle + 1 - last_read_cycle >= read_interval) begin
          rvalid <= 1'b1;
          rdata <= lines[reads[0].address[19:6]];
          rresp <= reads[0].response;
          rlast <= 1'b1;
        end else begin
          rvalid <= 1'b0;
          rlast <= 1'b0;
        end
      end
      arready <= (cycle + 1) % read_interval == 0
                 && (address_stall_percent == 0 || $urandom_range(99) >= address_stall_percent);

      // write address and data, in either order
      if (address_waiting && (!awvalid || address_held != {awaddr, awlen, awsize, awburst}))
        fail("write address dropped or changed before awready");
      if (awvalid && awready)
        take_address();
      address_waiting = awvalid && !awready;
      address_held = {awaddr, awlen, awsize, awburst};

      if (data_waiting && (!wvalid || data_held != {wdata, wstrb, wlast}))
        fail("write data dropped or changed before wready");
      if (wvalid && wready) begin
        if (!allow_traffic)
          fail("write data while no frame runs");
        beats.push_back('{wdata, wstrb, wlast, cycle, $realtime});
      end
      data_waiting = wvalid && !wready;
      data_held = {wdata, wstrb, wlast};

      while (addresses.size() > 0 && beats.size() > 0)
        pair_beat();

      // write responses, in order
      if (bvalid && bready) begin
        void'(responses.pop_front());
        frame_responses++;
      end
      if (!(bvalid && !bready)) begin
        if (responses.size() > 0 && responses[0].due <= cycle) begin
          bvalid <= 1'b1;
          bresp <= responses[0].response;
        end else begin
          bvalid <= 1'b0;
        end
      end
      awready <= write_stall_percent == 0 || $urandom_range(99) >= write_stall_percent;
      wready <= write_stall_percent == 0 || $urandom_range(99) >= write_stall_percent;
    end
  end

endmodule
