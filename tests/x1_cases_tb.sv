`timescale 1ns/1ps

module x1_cases_tb;

  // CASE RECORDS
  localparam int STIM_DEPTH = 1 << 16;
  localparam int EXPECT_DEPTH = 1 << 16;
  localparam int CONFIG_DEPTH = 1024;
  localparam int CONFIG_WORDS = 67;
  localparam int CYCLE_DEPTH = 1 << 19;

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_CONFIG = 4'd2;
  localparam logic [3:0] OP_COMMIT = 4'd3;
  localparam logic [3:0] OP_ENABLE_COMMIT = 4'd4;
  localparam logic [3:0] OP_FLUSH = 4'd5;
  localparam logic [3:0] OP_STATUS = 4'd10;
  localparam logic [3:0] OP_STEP = 4'd12;
  localparam logic [3:0] OP_END = 4'd15;

  localparam int STALLED_FLUSH = 1;     // step kinds, bits 3:0 of the record
  localparam int RERUN_FLUSH = 2;

  localparam logic [3:0] OUT_BEAT = 4'd0;
  localparam logic [3:0] OUT_END = 4'd2;

  localparam int LINE_BEATS = 256;
  localparam int FLUSH_BEATS = 10 * LINE_BEATS;

  // REGISTER MAP
  localparam logic [11:0] CTRL = 12'h000;
  localparam logic [11:0] STATUS = 12'h004;
  localparam logic [11:0] GUARD = 12'h008;
  localparam logic [11:0] RECIP = 12'h00C;
  localparam logic [11:0] FLOOR = 12'h010;
  localparam logic [11:0] PIXELS = 12'h014;
  localparam logic [11:0] DETECTIONS = 12'h018;
  localparam logic [11:0] STALLS = 12'h01C;
  localparam logic [11:0] ID = 12'h020;
  localparam logic [11:0] VERSION = 12'h028;
  localparam logic [11:0] TABLE = 12'h100;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] COMMIT = 32'h2;
  localparam logic [31:0] SNAPSHOT = 32'h4;
  localparam logic [31:0] FLUSH = 32'h8;
  localparam logic [31:0] COMMIT_PENDING = 32'h1;
  localparam logic [31:0] FLUSH_BUSY = 32'h4;
  localparam logic [31:0] SNAPSHOT_BUSY = 32'h8;
  localparam logic [31:0] ERROR_BITS = 32'h300;
  localparam logic [31:0] ID_VALUE = 32'h0CFA_0B01;
  localparam logic [31:0] VERSION_VALUE = 32'h0000_0103;

  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real RESET_NS = 16.0;

  // PORTS
  logic        clk = 1'b0;
  logic        rst_n = 1'b0;
  logic        hclk = 1'b0;
  logic        ahb_hresetn = 1'b0;
  logic [31:0] s_axis_tdata = '0;
  logic        s_axis_tvalid = 1'b0;
  logic        s_axis_tready;
  logic        s_axis_tlast = 1'b0;
  logic        s_axis_tuser = 1'b0;
  logic [63:0] m_axis_tdata;
  logic        m_axis_tvalid;
  logic        m_axis_tready = 1'b1;
  logic        m_axis_tlast;
  logic        m_axis_tuser;
  logic        ahb_hsel = 1'b0;
  logic [11:0] ahb_haddr = '0;
  logic [1:0]  ahb_htrans = 2'b00;
  logic        ahb_hwrite = 1'b0;
  logic [2:0]  ahb_hsize = 3'd2;
  logic [31:0] ahb_hwdata = '0;
  logic        ahb_hready;
  logic        ahb_hreadyout;
  logic [31:0] ahb_hrdata;
  logic        ahb_hresp;
  logic        scan_en = 1'b0;
  logic [7:0]  scan_in = '0;
  logic [7:0]  scan_out;

  assign ahb_hready = ahb_hreadyout;

  cfar_x1 dut (
    .clk           (clk),
    .rst_n         (rst_n),
    .hclk          (hclk),
    .ahb_hresetn   (ahb_hresetn),
    .s_axis_tdata  (s_axis_tdata),
    .s_axis_tvalid (s_axis_tvalid),
    .s_axis_tready (s_axis_tready),
    .s_axis_tlast  (s_axis_tlast),
    .s_axis_tuser  (s_axis_tuser),
    .m_axis_tdata  (m_axis_tdata),
    .m_axis_tvalid (m_axis_tvalid),
    .m_axis_tready (m_axis_tready),
    .m_axis_tlast  (m_axis_tlast),
    .m_axis_tuser  (m_axis_tuser),
    .ahb_hsel      (ahb_hsel),
    .ahb_haddr     (ahb_haddr),
    .ahb_htrans    (ahb_htrans),
    .ahb_hwrite    (ahb_hwrite),
    .ahb_hsize     (ahb_hsize),
    .ahb_hwdata    (ahb_hwdata),
    .ahb_hready    (ahb_hready),
    .ahb_hreadyout (ahb_hreadyout),
    .ahb_hrdata    (ahb_hrdata),
    .ahb_hresp     (ahb_hresp),
    .scan_en       (scan_en),
    .scan_in       (scan_in),
    .scan_out      (scan_out)
  );

  // RUN SETTINGS
  string test = "flush_stall";
  string cases = "tests/cases";
  string label = "FLUSH STALL";
  real   period_ns = 0.709;
  int    seed = 1;
  int    errors = 0;
  int    lead_cycles;                   // clk cycles in which a request surely reaches the core

  logic [39:0]  stim [STIM_DEPTH];
  logic [111:0] expected [EXPECT_DEPTH];
  logic [31:0]  configs [CONFIG_DEPTH];

  // CLOCKS
  // The clk halves are whole picoseconds, and the hclk phase comes from the seed, so that a run repeats.
  initial begin
    real high_ns;
    void'($value$plusargs("test=%s", test));
    void'($value$plusargs("cases=%s", cases));
    void'($value$plusargs("period_ns=%f", period_ns));
    void'($value$plusargs("seed=%d", seed));
    high_ns = $floor(period_ns * 500.0) / 1000.0;
    forever begin
      #(period_ns - high_ns) clk = 1'b1;
      #(high_ns) clk = 1'b0;
    end
  end

  initial begin
    #0.001;
    #(0.05 + ((seed * 7919) % 1900) / 1000.0);
    forever #(HCLK_PERIOD_NS / 2.0) hclk = ~hclk;
  end

  // SAMPLING
  // Ports are read through these blocks, so the values read at an edge are those of the cycle that it ends.
  clocking core_edge @(posedge clk);
    input s_axis_tready, s_axis_tvalid, s_axis_tdata, s_axis_tuser;
    input m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tlast, m_axis_tuser;
  endclocking

  clocking fabric_edge @(posedge hclk);
    input ahb_hreadyout, ahb_hrdata, ahb_hresp;
  endclocking

  // The counts step on the falling edges, so every process woken by a rising edge reads the number of the cycle
  // that the edge ends.
  longint cycle = 0;
  always @(negedge clk) cycle <= cycle + 1;

  // FAILURE REPORTING
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 24) $display("ERROR %0.3f ns cycle %0d test=%s: %s", $realtime, cycle, test, message);
    reported++;
  endtask

  // AHB-LITE MASTER
  // A transfer starts right after an hclk edge. Every write must take exactly one wait state and a read none.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;
    int address_waits;
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    address_waits = 0;
    forever begin
      @(fabric_edge);
      if (fabric_edge.ahb_hreadyout === 1'b1) break;
      address_waits++;
      if (address_waits > 16) begin
        fail($sformatf("address phase of a transfer to %h never taken", address));
        break;
      end
    end
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hwdata <= write ? data : $urandom;
    waits = 0;
    forever begin
      @(fabric_edge);
      if (fabric_edge.ahb_hreadyout === 1'b1) break;
      waits++;
      if (waits > 16) begin
        fail($sformatf("AHB transfer to %h never completed", address));
        break;
      end
    end
    read_data = fabric_edge.ahb_hrdata;
    if (fabric_edge.ahb_hresp !== 1'b0) fail($sformatf("AHB transfer to %h ended with ERROR", address));
    if (waits != (write ? 1 : 0))
      fail($sformatf("%s of %h had %0d wait states", write ? "write" : "read", address, waits));
    if (address_waits != 0)
      fail($sformatf("address phase of the %s of %h waited %0d cycles for hreadyout", write ? "write" : "read",
                     address, address_waits));
  endtask

  task automatic write_register(input logic [11:0] address, input logic [31:0] data);
    logic [31:0] unused;
    @(fabric_edge);
    ahb_transfer(1'b1, address, data, unused);
  endtask

  task automatic read_register(input logic [11:0] address, output logic [31:0] data);
    @(fabric_edge);
    ahb_transfer(1'b0, address, 32'h0, data);
  endtask

  task automatic expect_register(input logic [11:0] address, input logic [31:0] mask, input logic [31:0] value,
                                 input string when);
    logic [31:0] data;
    read_register(address, data);
    if ((data & mask) !== (value & mask))
      fail($sformatf("%s: register %h reads %h, expected %h under mask %h", when, address, data, value, mask));
  endtask

  task automatic wait_status_clear(input logic [31:0] bits, input int limit_ns);
    logic [31:0] value;
    realtime start;
    start = $realtime;
    forever begin
      read_register(STATUS, value);
      if ((value & bits) == 0) break;
      if ($realtime - start > limit_ns) begin
        fail($sformatf("STATUS bits %h still set after %0d ns (STATUS %h)", bits, limit_ns, value));
        break;
      end
    end
  endtask

  task automatic write_config(input int number);
    int base;
    base = number * CONFIG_WORDS;
    wait_status_clear(COMMIT_PENDING, 2000);
    write_register(GUARD, configs[base]);
    write_register(RECIP, configs[base + 1]);
    write_register(FLOOR, configs[base + 2]);
    for (int entry = 0; entry < 64; entry++)
      write_register(TABLE + 12'(4 * entry), configs[base + 3 + entry]);
  endtask

  // PORT HISTORY
  // Each cycle's handshake signals are kept, so that the rules are judged on whole cycles that have passed.
  localparam int H_READY = 0;
  localparam int H_VALID = 1;
  localparam int H_OUT_VALID = 2;
  localparam int H_OUT_READY = 3;
  localparam int H_STRAY = 4;           // a beat transferred outside a frame, taken and discarded
  localparam int H_READ = 5;            // the stalled-cycle reading applies

  logic [5:0] history [CYCLE_DEPTH];
  bit     reading = 1'b0;
  bit     checks_on = 1'b0;
  bit     framed = 1'b0;
  int     column = 0;
  longint transfers = 0;
  longint strays = 0;
  int     midline_starts = 0;
  longint last_transfer_cycle = -1;
  bit     history_full = 1'b0;

  // OUTPUT CHECK
  int expect_index = 0;
  int out_beats = 0;
  bit output_held = 1'b0;
  logic [65:0] held_payload;

  function automatic int column_of(input logic [111:0] record, input int half);
    return 2 * int'(record[91:84]) + half;
  endfunction

  task automatic check_beat();
    logic [111:0] record;
    record = expected[expect_index];
    if (record[111:108] != OUT_BEAT) begin
      fail($sformatf("output beat %h after the last expected one", core_edge.m_axis_tdata));
      return;
    end
    for (int half = 0; half < 2; half++)
      if (core_edge.m_axis_tdata[32 * half +: 32] !== record[32 * half +: 32])
        fail($sformatf("frame %0d row %0d column %0d: expected %h, got %h", record[107:104], record[103:92],
                       column_of(record, half), record[32 * half +: 32], core_edge.m_axis_tdata[32 * half +: 32]));
    if (core_edge.m_axis_tlast !== record[82] || core_edge.m_axis_tuser !== record[83])
      fail($sformatf("frame %0d row %0d beat %0d: expected tlast %0b tuser %0b, got %0b %0b", record[107:104],
                     record[103:92], record[91:84], record[82], record[83], core_edge.m_axis_tlast,
                     core_edge.m_axis_tuser));
    expect_index++;
    out_beats++;
  endtask

  always @(core_edge) begin
    bit ready;
    bit valid;
    bit stray;
    logic [65:0] payload;
    ready = core_edge.s_axis_tready === 1'b1;
    valid = core_edge.s_axis_tvalid === 1'b1;
    stray = 1'b0;

    // input transfers and framing
    if (valid && ready) begin
      transfers++;
      last_transfer_cycle = cycle;
      if (core_edge.s_axis_tuser === 1'b1) begin
        if (framed && column != 0) begin
          midline_starts++;
          if (checks_on) fail($sformatf("frame start transferred in place of beat %0d of its line", column));
        end
        framed = 1'b1;
        column = 1;
      end else if (framed) begin
        column = (column + 1) % LINE_BEATS;
      end else begin
        stray = 1'b1;
        strays++;
      end
    end

    if (cycle < CYCLE_DEPTH)
      history[int'(cycle)] = {reading, stray, core_edge.m_axis_tready === 1'b1, core_edge.m_axis_tvalid === 1'b1,
                              valid, ready};
    else if (!history_full) begin
      history_full = 1'b1;
      fail("the run is longer than the port history");
    end

    // output
    valid = core_edge.m_axis_tvalid === 1'b1;
    payload = {core_edge.m_axis_tlast, core_edge.m_axis_tuser, core_edge.m_axis_tdata};
    if (checks_on) begin
      if (output_held && (!valid || payload !== held_payload))
        fail("m_axis payload or tvalid changed while m_axis_tready was low");
      if (valid && core_edge.m_axis_tready === 1'b1) check_beat();
    end
    output_held = valid && core_edge.m_axis_tready !== 1'b1;
    held_payload = payload;
  end

  function automatic bit seen(input longint at, input int bit_index);
    if (at < 0 || at >= CYCLE_DEPTH) return 1'b0;
    return history[int'(at)][bit_index];
  endfunction

  // INPUT STREAM
  int stim_index = 0;
  bit beat_presented = 1'b0;

  task automatic present(input logic [39:0] record);
    s_axis_tdata <= record[31:0];
    s_axis_tlast <= record[32];
    s_axis_tuser <= record[33];
    s_axis_tvalid <= 1'b1;
    beat_presented = 1'b1;
  endtask

  task automatic idle_stream();
    s_axis_tvalid <= 1'b0;
    s_axis_tdata <= $urandom;
    s_axis_tlast <= 1'($urandom);
    s_axis_tuser <= 1'($urandom);
    beat_presented = 1'b0;
  endtask

  // Returns at the edge that ends the transfer cycle.
  task automatic wait_transfer(input int index, input int limit);
    int waited;
    waited = 0;
    forever begin
      @(core_edge);
      if (core_edge.s_axis_tready === 1'b1) break;
      waited++;
      if (waited == limit) begin
        reported = 0;
        fail($sformatf("stimulus record %0d not taken after %0d cycles", index, waited));
        finish_run();
      end
    end
  endtask

  function automatic bit is_beat(input int index);
    return index < STIM_DEPTH && stim[index][39:36] == OP_BEAT;
  endfunction

  function automatic bit step_follows(input int index);
    return stim[index + 1][39:36] == OP_FLUSH && is_beat(index + 2) && stim[index + 2][33] === 1'b1;
  endfunction

  task automatic stream_beat(input int index);
    if (!beat_presented) begin
      @(core_edge);
      present(stim[index]);
    end
    wait_transfer(index, 20000);
    if (is_beat(index + 1)) present(stim[index + 1]);
    else idle_stream();
  endtask

  // Beats of the open line of a take that the flush pads.
  function automatic int open_line_left();
    return framed ? (LINE_BEATS - column) % LINE_BEATS : 0;
  endfunction

  // The framing that the monitor follows ends with the flush, at a time when no beat can transfer.
  task automatic end_frame();
    framed = 1'b0;
    column = 0;
  endtask

  task automatic plain_flush();
    write_register(CTRL, ENABLE | FLUSH);
    repeat (lead_cycles + 2) @(core_edge);
    end_frame();
    wait_status_clear(FLUSH_BUSY, 20000);
  endtask

  // STALLED FLUSH
  // The output stops within 15 cycles of the take's last transfer, the next frame start is offered into the
  // stall, and FLUSH is written. The request reaches the core long before the output moves again, so from the
  // offer to the end of the flush the ready may not rise. At one pixel a cycle the P pad beats and the flush beats
  // need at least 2 (P + 2560) - 1 unstalled cycles.
  int     stalled_trials = 0;
  int     stalled_short = 0;

  task automatic stalled_flush(input int step_index);
    int     cycles;
    int     hold_after;
    int     pad;
    int     needed;
    int     unstalled;
    longint take_end;
    longint hold_first;
    longint offer;
    longint release_cycle;
    longint transfers_before;
    longint write_end;
    cycles = int'(stim[step_index][31:16]);
    if (!step_follows(step_index)) begin
      fail($sformatf("step record %0d is not followed by a flush and a frame start", step_index));
      finish_run();
    end
    take_end = cycle;
    @(core_edge);
    pad = open_line_left();
    hold_after = 2 + $urandom % 14;
    while (cycle < take_end + hold_after - 1) @(core_edge);
    m_axis_tready <= 1'b0;
    hold_first = cycle + 1;
    repeat (150) @(core_edge);
    if (core_edge.m_axis_tvalid !== 1'b1) fail("no beat held on m_axis 150 cycles into the output hold");

    transfers_before = transfers;
    present(stim[step_index + 2]);
    offer = cycle + 1;
    write_register(CTRL, ENABLE | FLUSH);
    write_end = cycle;
    end_frame();
    repeat (6) @(fabric_edge);
    repeat (cycles) @(core_edge);
    if (transfers != transfers_before)
      fail($sformatf("the frame start transferred in cycle %0d, during the output hold", last_transfer_cycle));
    m_axis_tready <= 1'b1;
    release_cycle = cycle + 1;

    wait_transfer(step_index + 2, 4 * (FLUSH_BEATS + LINE_BEATS));
    unstalled = int'(cycle - release_cycle - 1);
    needed = 2 * (pad + FLUSH_BEATS) - 1;
    $display("%s trial %0d: output held %0d cycles after the take, frame start offered %0d cycles into the hold,",
             label, stalled_trials, hold_after, offer - hold_first);
    $display("%s trial %0d: %0d pad beats, output moved %0d cycles after the FLUSH write, frame start after %0d unstalled cycles",
             label, stalled_trials, pad, release_cycle - write_end, unstalled);
    if (unstalled < needed)
      fail($sformatf("trial %0d: the frame start transferred %0d unstalled cycles after the hold, %0d pad beats need %0d",
                     stalled_trials, unstalled, pad, needed));
    if (pad != 0) stalled_short++;
    stalled_trials++;

    if (is_beat(step_index + 3)) present(stim[step_index + 3]);
    else idle_stream();
    stim_index = step_index + 2;
  endtask

  // FLUSH AGAIN AFTER A FABRIC RESET
  // ahb_hresetn falls while the flush runs. ENABLE falls, the flush waits, and its request is gone, so the host
  // requests it again with a commit. The ready may not rise from the first request until the next frame start
  // transfers after the second flush. ENABLE reaches the core through a synchronizer, so the unstalled cycles
  // counted leave out those from the reset to one request lead after the second write, and may fall short of
  // the two flushes by three leads.
  int rerun_trials = 0;

  task automatic rerun_flush(input int step_index);
    int     cycles;
    int     counted;
    int     needed;
    int     highs;
    longint first_high;
    longint write_end;
    longint fall_cycle;
    longint rewrite_end;
    longint transfer;
    realtime fall_time;
    cycles = int'(stim[step_index][31:16]);
    if (!step_follows(step_index)) begin
      fail($sformatf("step record %0d is not followed by a flush and a frame start", step_index));
      finish_run();
    end
    repeat (4) @(core_edge);
    write_register(CTRL, ENABLE | FLUSH);
    write_end = cycle;
    repeat (lead_cycles + 2) @(core_edge);
    end_frame();

    while (cycle < write_end + cycles) @(core_edge);
    #(($urandom % 700) / 1000.0 * period_ns);
    ahb_hresetn = 1'b0;
    fall_time = $realtime;
    fall_cycle = cycle;
    #(RESET_NS);
    @(fabric_edge);
    ahb_hresetn <= 1'b1;
    expect_register(CTRL, 32'hFFFF_FFFF, 32'h0, "after the fabric reset");
    expect_register(STATUS, 32'hFFFF_FFFF, 32'h0, "after the fabric reset");

    write_register(CTRL, ENABLE | COMMIT | FLUSH);
    rewrite_end = cycle;
    repeat (6) @(fabric_edge);
    present(stim[step_index + 2]);
    expect_register(STATUS, FLUSH_BUSY, FLUSH_BUSY, "while the second flush waits");
    wait_transfer(step_index + 2, 8 * (FLUSH_BEATS + LINE_BEATS));
    transfer = cycle;
    if (is_beat(step_index + 3)) present(stim[step_index + 3]);
    else idle_stream();

    highs = 0;
    first_high = -1;
    for (longint at = write_end + lead_cycles + 1; at < transfer; at++)
      if (seen(at, H_READY)) begin
        if (highs == 0) first_high = at;
        highs++;
      end
    counted = int'((fall_cycle - (write_end + lead_cycles + 1)) + (transfer - (rewrite_end + lead_cycles + 1)));
    needed = 2 * 2 * FLUSH_BEATS - 3 * lead_cycles;
    $display("%s trial %0d: fabric reset %0d cycles after the FLUSH write (%0.3f ns), frame start %0d cycles after",
             label, rerun_trials, fall_cycle - write_end, fall_time, transfer - rewrite_end);
    $display("%s trial %0d: the second write, s_axis_tready high in %0d cycles from the first request, %0d cycles counted",
             label, rerun_trials, highs, counted);
    if (highs != 0)
      fail($sformatf("trial %0d: s_axis_tready high in %0d cycles between the flushes, first %0d cycles after the second write",
                     rerun_trials, highs, first_high - rewrite_end));
    if (counted < needed)
      fail($sformatf("trial %0d: the frame start transferred after %0d counted cycles, before two flushes could end in %0d",
                     rerun_trials, counted, needed));
    rerun_trials++;
    stim_index = step_index + 2;
  endtask

  // IDLE READY
  // Gaps follow some beats and the backpressure is random. While a beat that a gap follows is offered, and in every
  // gap cycle but the last, m_axis_tready is held high, so no gap cycle is stalled and each low-ready run that holds
  // a cycle without a beat is a single unstalled cycle. A gap has an even length, so its last cycle has the ready
  // high and no beat, and the backpressure in it may stall the next cycle.
  bit quiet = 1'b1;                     // m_axis_tready held high in the next cycle
  int gap_percent = 30;
  bit offer_framed = 1'b0;              // the beat offered belongs to a take
  int offer_column = 0;

  // Discarded beats go back to back. The right-edge beats of a row leave one a cycle, some 35 cycles after the
  // last beat of a line, so gaps are made more often about 8 to 24 beats into a line, where an idle cycle can
  // meet two beats that enter the output in consecutive cycles.
  function automatic int plan_gap(input int index);
    int percent;
    if (!is_beat(index + 1)) return -1;
    if (!offer_framed) return 0;
    percent = offer_column >= 8 && offer_column <= 24 ? 80 : gap_percent;
    if ($urandom % 100 >= percent) return 0;
    return ($urandom % 4) == 0 ? 4 : 2;
  endfunction

  task automatic offer(input int index);
    present(stim[index]);
    if (stim[index][33]) begin
      offer_framed = 1'b1;
      offer_column = 0;
    end else if (offer_framed) begin
      offer_column = (offer_column + 1) % LINE_BEATS;
    end
  endtask

  task automatic drive_backpressure();
    m_axis_tready <= quiet ? 1'b1 : 1'($urandom);
  endtask

  task automatic idle_ready_stream(input int first, output int after);
    int index;
    int gap_after;
    int gap_left;
    bit offered;
    index = first;
    @(core_edge);
    offer(index);
    gap_after = plan_gap(index);
    quiet = gap_after != 0;
    drive_backpressure();
    offered = 1'b1;
    gap_left = 0;
    forever begin
      @(core_edge);
      if (offered && core_edge.s_axis_tready === 1'b1) begin
        index++;
        if (gap_after < 0) begin
          idle_stream();
          quiet = 1'b1;
          drive_backpressure();
          break;
        end else if (gap_after == 0) begin
          offer(index);
          gap_after = plan_gap(index);
          quiet = gap_after != 0;
        end else begin
          idle_stream();
          offered = 1'b0;
          gap_left = gap_after;
          quiet = gap_left > 1;
        end
      end else if (!offered) begin
        gap_left--;
        if (gap_left == 0) begin
          offer(index);
          offered = 1'b1;
          gap_after = plan_gap(index);
          quiet = gap_after != 0;
        end else begin
          quiet = gap_left > 1;
        end
      end
      drive_backpressure();
    end
    after = index;
  endtask

  // The reading stops for the flush and starts again at the first cycle with the ready high after it.
  task automatic idle_flush();
    repeat (4) @(core_edge);
    reading = 1'b0;
    write_register(CTRL, ENABLE | FLUSH);
    repeat (lead_cycles + 2) @(core_edge);
    end_frame();
    offer_framed = 1'b0;
    do @(core_edge); while (core_edge.s_axis_tready !== 1'b1);
    reading = 1'b1;
  endtask

  task automatic quiet_status(input logic [31:0] want);
    logic [31:0] value;
    reading = 1'b0;
    #60;
    read_register(STATUS, value);
    if ((value & ERROR_BITS) !== (want & ERROR_BITS))
      fail($sformatf("STATUS error bits %h, expected %h", value & ERROR_BITS, want & ERROR_BITS));
    do @(core_edge); while (core_edge.s_axis_tready !== 1'b1);
    reading = 1'b1;
  endtask

  // Counters are read with the output moving freely, so no snapshot can fall in a stalled cycle.
  task automatic snapshot(output logic [31:0] pixels, output logic [31:0] detections, output logic [31:0] stalls);
    write_register(CTRL, ENABLE | SNAPSHOT);
    wait_status_clear(SNAPSHOT_BUSY, 1000);
    read_register(PIXELS, pixels);
    read_register(DETECTIONS, detections);
    read_register(STALLS, stalls);
  endtask

  // Stalled cycles read from s_axis_tready by the rule of Stalled cycles: each low run that starts after a high cycle
  // holds exactly one unstalled cycle. A cycle outside the reading is taken as unstalled only when m_axis_tready
  // was high in the cycle before it.
  int idle_hits = 0;                    // cycle k with the ready high and no beat offered
  int stray_hits = 0;                   // cycle k with a discarded beat taken
  int turn_without_stall = 0;           // the same start, and the ready high again in k + 2
  int low_runs = 0;
  int stalled_runs = 0;

  task automatic read_stalls(input longint first, input longint last, output longint stalls);
    longint run_start;
    bit     open;
    bit     started;
    int     unread;
    stalls = 0;
    open = 1'b0;
    started = 1'b0;
    unread = 0;
    run_start = -1;
    for (longint at = first; at <= last; at++) begin
      if (!seen(at, H_READ) || !started) begin
        if (open && at - run_start > 1)
          fail($sformatf("a low-ready run from cycle %0d crosses the reading's edge", run_start));
        open = 1'b0;
        if (!seen(at - 1, H_OUT_READY)) begin
          unread++;
          if (unread <= 4) fail($sformatf("cycle %0d is outside the reading and may be stalled", at));
        end
        started = seen(at, H_READ) && seen(at, H_READY);
        continue;
      end
      if (seen(at, H_READY)) begin
        if (open) begin
          stalls += at - run_start - 1;
          low_runs++;
          if (at - run_start > 1) begin
            stalled_runs++;
            for (longint member = run_start; member < at; member++)
              if (!seen(member, H_VALID)) begin
                fail($sformatf("low-ready run of %0d cycles from cycle %0d has no beat offered in cycle %0d",
                               at - run_start, run_start, member));
                break;
              end
          end
        end
        open = 1'b0;
      end else if (!open) begin
        open = 1'b1;
        run_start = at;
      end
    end
    if (open && last - run_start > 0)
      fail($sformatf("the reading ends inside a low-ready run from cycle %0d", run_start));

    // Cycle k enters nothing with the ready high and holds the output. With m_axis_tready high in k + 1, an
    // unstalled k + 1 would be the turn and leave k + 2 high, so a low k + 2 marks a stall in k + 1.
    for (longint k = first; k + 2 <= last; k++) begin
      if (!(seen(k, H_READ) && seen(k + 1, H_READ) && seen(k + 2, H_READ))) continue;
      if (!seen(k, H_READY) || (seen(k, H_VALID) && !seen(k, H_STRAY))) continue;
      if (!seen(k, H_OUT_VALID) || seen(k, H_OUT_READY) || seen(k + 1, H_READY) || !seen(k + 1, H_OUT_READY))
        continue;
      if (seen(k + 2, H_READY)) turn_without_stall++;
      else if (seen(k, H_STRAY)) stray_hits++;
      else idle_hits++;
    end
  endtask

  task automatic idle_ready_run();
    logic [39:0] record;
    logic [31:0] pixels [2];
    logic [31:0] detections [2];
    logic [31:0] stalls [2];
    longint first;
    longint last;
    longint stalls_read;
    longint want_pixels;
    longint want_detections;
    int     index;
    int     after;
    first = -1;
    forever begin
      record = stim[stim_index];
      case (record[39:36])
        OP_BEAT: begin
          idle_ready_stream(stim_index, after);
          stim_index = after - 1;
        end
        OP_CONFIG: write_config(int'(record[31:0]));
        OP_ENABLE_COMMIT: begin
          write_register(CTRL, ENABLE | COMMIT);
          #100;
          @(core_edge);
          checks_on = 1'b1;
          snapshot(pixels[0], detections[0], stalls[0]);
          do @(core_edge); while (core_edge.s_axis_tready !== 1'b1);
          reading = 1'b1;
          @(core_edge);
          first = cycle;
        end
        OP_FLUSH: idle_flush();
        OP_STATUS: quiet_status(record[31:0]);
        OP_END: break;
        default: fail($sformatf("unknown stimulus record %h", record));
      endcase
      stim_index++;
    end
    drain();
    reading = 1'b0;
    @(core_edge);
    last = cycle - 1;
    snapshot(pixels[1], detections[1], stalls[1]);

    read_stalls(first, last, stalls_read);
    index = 0;
    want_detections = 0;
    while (expected[index][111:108] == OUT_BEAT) begin
      want_detections += int'(expected[index][24]) + int'(expected[index][56]);
      index++;
    end
    want_pixels = longint'(expected[index][31:0]);
    $display("%s: cycles %0d to %0d read, %0d low-ready runs, %0d of them with stalled cycles, %0d beats discarded",
             label, first, last, low_runs, stalled_runs, strays);
    $display("%s: stalled cycles %0d read from s_axis_tready, STALLS %0d to %0d gives %0d", label, stalls_read,
             stalls[0], stalls[1], stalls[1] - stalls[0]);
    $display("%s: ready high in k with nothing entering, k + 1 stalled, k + 2 not: %0d after an idle cycle, %0d after a discarded beat",
             label, idle_hits, stray_hits);
    $display("%s: the same start with the ready high again in k + 2: %0d", label, turn_without_stall);
    if (longint'(stalls[1] - stalls[0]) != stalls_read)
      fail($sformatf("STALLS counted %0d stalled cycles, s_axis_tready shows %0d", stalls[1] - stalls[0],
                     stalls_read));
    if (longint'(pixels[1] - pixels[0]) != want_pixels)
      fail($sformatf("PIXELS counted %0d, the model %0d", pixels[1] - pixels[0], want_pixels));
    if (longint'(detections[1] - detections[0]) != want_detections)
      fail($sformatf("DETECTIONS counted %0d, the model %0d", detections[1] - detections[0], want_detections));
    if (idle_hits == 0) fail("no idle cycle with the ready high was followed by a stalled and an unstalled cycle");
    if (stray_hits == 0) fail("no discarded beat was followed by a stalled and an unstalled cycle");
  endtask

  // STIMULUS PLAYER
  task automatic play();
    logic [39:0] record;
    logic [31:0] value;
    forever begin
      record = stim[stim_index];
      case (record[39:36])
        OP_BEAT: stream_beat(stim_index);
        OP_IDLE: repeat (int'(record[31:0])) @(core_edge);
        OP_CONFIG: write_config(int'(record[31:0]));
        OP_COMMIT: write_register(CTRL, ENABLE | COMMIT);
        OP_ENABLE_COMMIT: begin
          write_register(CTRL, ENABLE | COMMIT);
          #100;
          @(core_edge);
          checks_on = 1'b1;
        end
        OP_FLUSH: plain_flush();
        OP_STEP: begin
          if (int'(record[3:0]) == STALLED_FLUSH) stalled_flush(stim_index);
          else if (int'(record[3:0]) == RERUN_FLUSH) rerun_flush(stim_index);
          else fail($sformatf("unknown step record %h", record));
        end
        OP_STATUS: begin
          #60;
          read_register(STATUS, value);
          if ((value & ERROR_BITS) !== (record[31:0] & ERROR_BITS))
            fail($sformatf("STATUS error bits %h, expected %h", value & ERROR_BITS, record[31:0] & ERROR_BITS));
        end
        OP_END: break;
        default: fail($sformatf("unknown stimulus record %h", record));
      endcase
      stim_index++;
    end
  endtask

  task automatic drain();
    int quiet_cycles;
    quiet_cycles = 0;
    while (expected[expect_index][111:108] == OUT_BEAT && quiet_cycles < 4000) begin
      int previous;
      previous = expect_index;
      @(core_edge);
      quiet_cycles = expect_index == previous ? quiet_cycles + 1 : 0;
    end
    if (expected[expect_index][111:108] != OUT_END)
      fail($sformatf("output ended early: next expected frame %0d row %0d beat %0d", expected[expect_index][107:104],
                     expected[expect_index][103:92], expected[expect_index][91:84]));
    repeat (100) @(core_edge);
  endtask

  // BUS RESET
  // ahb_hresetn falls inside the wait state of a word write, or inside the first cycle of the ERROR response to a
  // byte read, lead_ns before the hclk edge that ends that cycle. hreadyout must be high from the fall on, and the
  // transfer in the first cycle after the release, on an hclk edge, is served as usual.
  localparam int BUS_LEADS = 8;
  real bus_leads [BUS_LEADS] = '{1.6, 1.3, 1.1, 1.0, 0.9, 0.7, 0.4, 0.1};
  int  bus_trials = 0;
  int  late_ready = 0;                  // trials with hreadyout low after the fall

  task automatic bus_reset_trial(input bit write, input real lead_ns, input bit write_after);
    logic [31:0] value;
    logic [31:0] data;
    realtime     fall_time;
    real         check_ns;
    bit          in_reset;
    bit          low_seen;
    bit          trial_failed;
    trial_failed = 1'b0;
    @(fabric_edge);
    ahb_hsel <= 1'b1;
    ahb_haddr <= write ? FLOOR : ID;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= write ? 3'd2 : 3'd0;
    @(fabric_edge);
    if (fabric_edge.ahb_hreadyout !== 1'b1) fail("address phase of the trial transfer not taken");
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    ahb_hwdata <= $urandom;

    #(HCLK_PERIOD_NS - lead_ns);
    if (ahb_hreadyout !== 1'b0 || (!write && ahb_hresp !== 1'b1)) begin
      fail($sformatf("trial %0d: hreadyout %b hresp %b %0.2f ns before the edge, not in the %s", bus_trials,
                     ahb_hreadyout, ahb_hresp, lead_ns, write ? "wait state" : "first ERROR cycle"));
      trial_failed = 1'b1;
    end
    ahb_hresetn = 1'b0;
    fall_time = $realtime;
    check_ns = lead_ns / 2.0 < 0.1 ? lead_ns / 2.0 : 0.1;
    #(check_ns);
    if (ahb_hreadyout !== 1'b1) begin
      fail($sformatf("trial %0d (%s): hreadyout %b %0.3f ns after ahb_hresetn fell, %0.3f ns before the next hclk edge",
                     bus_trials, write ? "write wait state" : "refused byte read", ahb_hreadyout, check_ns,
                     lead_ns - check_ns));
      late_ready++;
      trial_failed = 1'b1;
    end

    // hreadyout through the reset, looked at every 50 ps and at every change
    in_reset = 1'b1;
    low_seen = 1'b0;
    fork
      begin
        while (in_reset) begin
          #0.05;
          if (in_reset && ahb_hreadyout !== 1'b1) low_seen = 1'b1;
        end
      end
      begin
        while (in_reset) begin
          @(ahb_hreadyout or ahb_hresetn);
          if (in_reset && ahb_hreadyout !== 1'b1 && $realtime > fall_time + check_ns) low_seen = 1'b1;
        end
      end
      begin
        #(RESET_NS);
        @(fabric_edge);
        if (fabric_edge.ahb_hreadyout !== 1'b1) low_seen = 1'b1;
        ahb_hresetn <= 1'b1;
        in_reset = 1'b0;
      end
    join
    if (low_seen) begin
      fail($sformatf("trial %0d: hreadyout low during ahb_hresetn after %0.3f ns", bus_trials, check_ns));
      trial_failed = 1'b1;
    end

    // the first transfer after the release starts in the first cycle
    data = $urandom & 32'hFFFF;
    if (write_after) begin
      ahb_transfer(1'b1, FLOOR, data, value);
      expect_register(FLOOR, 32'hFFFF_FFFF, data, "FLOOR written in the first cycle after the release");
    end else begin
      ahb_transfer(1'b0, ID, 32'h0, value);
      if (value !== ID_VALUE) fail($sformatf("ID read in the first cycle after the release gave %h", value));
    end
    expect_register(VERSION, 32'hFFFF_FFFF, VERSION_VALUE, "after the release");
    $display("%s trial %0d: %s, ahb_hresetn %0.2f ns before the edge, first transfer a %s%s", label, bus_trials,
             write ? "write in its wait state" : "refused byte read", lead_ns, write_after ? "write" : "read",
             trial_failed ? ", failed" : "");
    bus_trials++;
    repeat (3) @(fabric_edge);
  endtask

  task automatic bus_reset_run();
    for (int lead = 0; lead < BUS_LEADS; lead++) begin
      bus_reset_trial(1'b1, bus_leads[lead], lead % 2 == 0);
      bus_reset_trial(1'b0, bus_leads[lead], lead % 2 == 1);
    end
  endtask

  // MAIN
  task automatic finish_run();
    if (test == "flush_stall") begin
      $display("%s: %0d trials, %0d of them with the take's last line cut, %0d output beats checked", label,
               stalled_trials, stalled_short, out_beats);
      if (stalled_trials == 0 || stalled_short == 0 || stalled_short == stalled_trials)
        fail("the trials did not cover both whole and cut last lines");
    end else if (test == "flush_rerun") begin
      $display("%s: %0d trials, %0d output beats checked", label, rerun_trials, out_beats);
      if (rerun_trials == 0) fail("no flush was cut by a fabric reset");
    end else if (test == "bus_reset") begin
      $display("%s: %0d trials, %0d with hreadyout low after the fall", label, bus_trials, late_ready);
      if (bus_trials != 2 * BUS_LEADS) fail("bus reset trials left undone");
    end else if (test == "idle_ready") begin
      $display("%s: %0d output beats checked", label, out_beats);
    end
    if (test != "bus_reset" && midline_starts != 0) fail($sformatf("%0d mid-line frame starts", midline_starts));
    if (errors == 0) $display("%s PASS", label);
    else $display("%s FAIL: %0d errors", label, errors);
    $finish;
  endtask

  initial begin
    foreach (stim[index]) stim[index] = {OP_END, 36'h0};
    foreach (expected[index]) expected[index] = {OUT_END, 108'h0};
    #0.002;
    label = test == "flush_stall" ? "FLUSH STALL" : test == "flush_rerun" ? "FLUSH RERUN"
          : test == "idle_ready" ? "IDLE READY" : test == "bus_reset" ? "BUS RESET" : "X1 CASES";
    if (label == "X1 CASES") begin
      fail($sformatf("unknown run %s", test));
      finish_run();
    end
    void'($urandom(seed));
    lead_cycles = int'($ceil((3.0 * HCLK_PERIOD_NS + 3.0 * period_ns) / period_ns)) + 1;
    if (test != "bus_reset") begin
      $readmemh($sformatf("%s/%s.stim", cases, test), stim);
      $readmemh($sformatf("%s/%s.exp", cases, test), expected);
      $readmemh($sformatf("%s/%s.cfg", cases, test), configs);
      if (stim[0][39:36] == OP_END || expected[0][111:108] != OUT_BEAT) begin
        fail($sformatf("no case records in %s for %s", cases, test));
        finish_run();
      end
    end

    #(RESET_NS + 4 * period_ns);
    @(fabric_edge);
    ahb_hresetn <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(core_edge);

    if (test == "bus_reset") begin
      bus_reset_run();
    end else if (test == "idle_ready") begin
      idle_ready_run();
    end else begin
      play();
      drain();
    end
    finish_run();
  end

  // WATCHDOG
  initial begin
    #500000;
    reported = 0;
    fail($sformatf("watchdog: run did not finish (stimulus record %0d, expected record %0d)", stim_index,
                   expect_index));
    finish_run();
  end

endmodule
