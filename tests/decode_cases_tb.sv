`timescale 1ns/1ps

module decode_cases_tb;

  // CASE RECORDS
  localparam int STIM_DEPTH = 1 << 18;
  localparam int EXPECT_DEPTH = 1 << 18;
  localparam int CONFIG_DEPTH = 1024;
  localparam int CONFIG_WORDS = 67;
  localparam int WITHHELD_LIMIT = 2;
  localparam int TRIAL_DEPTH = 256;
  localparam int MEET_CALIBRATE = 1 << 16;  // aim record of a plain flush that measures the request's lead

  localparam logic [3:0] OP_BEAT = 4'd0;
  localparam logic [3:0] OP_IDLE = 4'd1;
  localparam logic [3:0] OP_CONFIG = 4'd2;
  localparam logic [3:0] OP_COMMIT = 4'd3;
  localparam logic [3:0] OP_ENABLE_COMMIT = 4'd4;
  localparam logic [3:0] OP_FLUSH = 4'd5;
  localparam logic [3:0] OP_STATUS = 4'd10;
  localparam logic [3:0] OP_AIM = 4'd12;
  localparam logic [3:0] OP_END = 4'd15;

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
  localparam logic [11:0] TABLE = 12'h100;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] COMMIT = 32'h2;
  localparam logic [31:0] SNAPSHOT = 32'h4;
  localparam logic [31:0] FLUSH = 32'h8;
  localparam logic [31:0] COMMIT_PENDING = 32'h1;
  localparam logic [31:0] FLUSH_BUSY = 32'h4;
  localparam logic [31:0] SNAPSHOT_BUSY = 32'h8;
  localparam logic [31:0] ERROR_BITS = 32'h300;
  localparam logic [31:0] ID_VALUE = 32'h0CFA_0B02;

  localparam real HCLK_PERIOD_NS = 2.0;
  localparam real RESET_NS = 16.0;
  localparam int  WRITE_PHASES = 5;       // hclk edges after which the phase against a 625 ps clk repeats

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

  // The grade by default; the top of release 1.3 or 1.4 with DECODE_DUT=cfar.
`ifndef DECODE_DUT
`define DECODE_DUT cfar_1600
`endif
  `DECODE_DUT dut (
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
  string test = "flush_decode";
  string cases = "tests/cases";
  string label = "FLUSH DECODE";
  real   period_ns = 0.625;
  int    seed = 1;
  int    errors = 0;
  bit    flush_test;
  bit    stall_test;
  bit    meet_test;
  bit    stall_flush_test;
  bit    twice_test;
  bit    bus_reset_test;

  logic [39:0]  stim [STIM_DEPTH];
  logic [111:0] expected [EXPECT_DEPTH];
  logic [111:0] withheld_expected [WITHHELD_LIMIT][EXPECT_DEPTH];
  logic [31:0]  configs [CONFIG_DEPTH];

  // CLOCKS
  // The clk halves are whole picoseconds that add up to the period, so that 16 cycles of 625 ps meet five of
  // hclk exactly. The hclk phase comes from the seed, so that a run repeats.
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
  // Ports are read through these blocks, which give their values just before the edge, so the values read at
  // an edge are those of the cycle that it ends.
  clocking core_edge @(posedge clk);
    input s_axis_tready, s_axis_tvalid, s_axis_tdata, s_axis_tuser;
    input m_axis_tdata, m_axis_tvalid, m_axis_tready, m_axis_tlast, m_axis_tuser;
  endclocking

  clocking fabric_edge @(posedge hclk);
    input ahb_hreadyout, ahb_hrdata, ahb_hresp;
  endclocking

  // The counts step on the falling edges, so every process woken by a rising edge reads the same value: the
  // number of the cycle that the edge ends.
  longint cycle = 0;
  longint hclk_cycle = 0;
  always @(negedge clk) cycle <= cycle + 1;
  always @(negedge hclk) hclk_cycle <= hclk_cycle + 1;

  // FAILURE REPORTING
  int reported = 0;

  task automatic fail(input string message);
    errors++;
    if (reported < 20) $display("ERROR %0.3f ns cycle %0d test=%s: %s", $realtime, cycle, test, message);
    reported++;
  endtask

  // A failure that ends the run is reported even after many others.
  task automatic give_up(input string message);
    reported = 0;
    fail(message);
    finish_run();
  endtask

  // AHB-LITE MASTER
  // A transfer starts right after an hclk edge. Every write must take exactly one wait state.
  task automatic ahb_transfer(input bit write, input logic [11:0] address, input logic [31:0] data,
                              output logic [31:0] read_data);
    int waits;
    ahb_hsel <= 1'b1;
    ahb_haddr <= address;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= write;
    ahb_hsize <= 3'd2;
    do @(fabric_edge); while (fabric_edge.ahb_hreadyout !== 1'b1);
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

  // READY RULES AND OUTPUT CHECK
  // The ready of each cycle is set against what the interface document allows. A cycle is stalled when it
  // starts with both output entries full. The holds of this bench fall where decided beats stream out, so a
  // beat stands behind every held one and a cycle is stalled exactly when a beat was held in the cycle before.
  // The ready is low in a stalled cycle. After a mid-line frame start transfers in place of beat c it stays low
  // for 257 - c unstalled cycles, the pad beats and the entry of the held beat. After a flush request reaches the
  // core it stays low for 1 + P + 2560 unstalled cycles, the flush start, P pad beats and ten flush lines. A
  // request that reaches the core while a held frame start waits (from its transfer cycle to the cycle of its last
  // pad beat) adds the 2560 flush beats between the pad and the held beat's entry, and one more cycle for the flush
  // start when it reaches the core in the cycle of the last pad beat. In every other cycle the ready is high.
  // A request that reaches the core in a stall cannot be seen at the ports, so the flush stall run marks it and the
  // count starts with the first unstalled cycle. The runs with fabric resets judge the ready themselves while ENABLE
  // is low.
  bit     checks_on = 1'b0;
  bit     held_before = 1'b0;
  int     window_left = 0;
  bit     flush_requested = 1'b0;
  longint flush_low_cycle = -1;      // first cycle of the last flush's low ready
  longint transfers_at_flush = 0;
  bit     framed = 1'b0;
  int     column = 0;
  longint transfers = 0;
  longint transfer_cycle [STIM_DEPTH];
  longint stalled_cycles = 0;
  int     ready_errors = 0;
  longint meet_request = -1;         // cycle in which a flush aimed at a held frame start reaches the core
  bit     stall_request = 1'b0;      // a flush request reached the core in a stall
  longint stall_release = -1;        // first cycle of m_axis_tready high after that stall
  int     stall_trials = 0;
  int     stall_whole_lines = 0;     // trials whose take ends on a line boundary
  int     stall_short_lines = 0;
  bit     ready_unjudged = 1'b0;     // ENABLE is low or on its way back after a fabric reset
  int     meet_window = -1;          // unstalled cycles of the held frame start's wait left after that cycle
  int     expect_index = 0;
  int     out_beats = 0;
  bit     output_held = 1'b0;
  logic [65:0] held_payload;

  // Stall trials
  longint hold_first = -1;
  int     hold_length = 0;
  int     midline_starts = 0;
  int     waits_by_length [16];
  int     stalls_before = 0;            // holds whose stalled cycles all come before the transfer
  int     stalls_later = 0;             // holds whose first stalled cycle comes after the decode cycle
  int     decode_ending_stalls = 0;
  int     long_waits = 0;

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

  task automatic stall_window(input int missing);
    int pad;
    pad = missing % LINE_BEATS;
    $display("%s trial %0d: count starts %0d cycles after the hold ends, P = %0d", label, stall_trials,
             cycle - stall_release, pad);
    if (cycle != stall_release + 1)
      fail($sformatf("trial %0d: the count started %0d cycles after the hold ended, not in the first unstalled cycle",
                     stall_trials, cycle - stall_release));
    if (pad == 0) stall_whole_lines++;
    else stall_short_lines++;
    stall_trials++;
  endtask

  task automatic start_flush_window();
    flush_low_cycle = cycle;
    transfers_at_flush = transfers;
    window_left = 1 + (LINE_BEATS - column) % LINE_BEATS + FLUSH_BEATS;
    framed = 1'b0;
    column = 0;
  endtask

  // FLUSH TWICE LOW RUN
  // The low run starts with the running flush's first low cycle. It has the length that the trial expects, or is
  // measured when the trial has none.
  localparam int LOW_RUN_LIMIT = 3 * FLUSH_BEATS + 2000;

  int     twice_phase = 0;           // 1 before the running flush lowers the ready, 2 in the low run
  longint twice_first_low = -1;
  longint twice_expected = -1;
  longint twice_length = -1;
  realtime twice_reset_time = 0;
  realtime twice_enable_time = -1;   // end of the ENABLE write after the reset
  longint twice_reference = -1;      // low run of the last trial that wrote ENABLE alone
  int     twice_references = 0;
  int     twice_repeats = 0;

  task automatic judge_twice(input bit stalled, input bit ready);
    longint low;
    bit     expect_ready;
    if (stalled) fail("stalled cycle in a flush twice trial, where m_axis_tready stays high");
    if (twice_phase == 1) begin
      if (ready) return;
      twice_phase = 2;
      twice_first_low = cycle;
      framed = 1'b0;
      column = 0;
    end
    low = cycle - twice_first_low;
    expect_ready = twice_expected >= 0 && low >= twice_expected;
    if (twice_expected >= 0 && ready != expect_ready) begin
      ready_errors++;
      fail($sformatf("s_axis_tready %b, expected %0b (cycle %0d of the low run, %0s)", core_edge.s_axis_tready,
                     expect_ready, low, twice_expected >= 0 ? $sformatf("%0d expected", twice_expected) : "measured"));
    end
    if (ready || low > LOW_RUN_LIMIT) begin
      twice_length = low;
      twice_phase = 0;
      if (twice_expected < 0) settle_reference();
      else twice_repeats++;
    end
  endtask

  // With ENABLE alone written after the reset, the ready stays low for the 1 + 2560 cycles of the first flush and
  // the cycles in which ENABLE is low at the core. The bounds take ENABLE to fall within three clk cycles of the
  // reset and to return within three hclk and three clk cycles of the write's end, as a request does, with one more
  // cycle either way for the edges.
  task automatic settle_reference();
    longint held;
    longint least;
    longint most;
    if (twice_enable_time < 0) begin
      fail($sformatf("the first flush ended %0d cycles after it started, before ENABLE was set again", twice_length));
      return;
    end
    held = twice_length - (1 + FLUSH_BEATS);
    least = longint'($floor((twice_enable_time - twice_reset_time) / period_ns)) - 4;
    most = longint'($ceil((twice_enable_time - twice_reset_time + 3.0 * HCLK_PERIOD_NS) / period_ns)) + 4;
    $display("%s reference %0d: low run %0d cycles, %0d of them with ENABLE low (%0d to %0d allowed)", label,
             twice_references, twice_length, held, least, most);
    if (held < least || held > most)
      fail($sformatf("the first flush held for %0d cycles with ENABLE low, outside %0d to %0d", held, least, most));
    twice_reference = twice_length;
    twice_references++;
  endtask

  // The stalled cycles of a hold are the cycles after those of m_axis_tready low.
  task automatic note_midline(input longint transfer);
    longint first_stalled;
    first_stalled = hold_first + 1;
    if (hold_length == 0 || first_stalled < transfer - 16 || first_stalled > transfer + 16) return;
    if (first_stalled + hold_length - 1 < transfer) stalls_before++;
    else if (first_stalled > transfer + 1) stalls_later++;
    else begin
      waits_by_length[hold_length < 15 ? hold_length : 15]++;
      if (hold_length == 1) decode_ending_stalls++;
      else long_waits++;
    end
  endtask

  always @(core_edge) begin
    bit stalled;
    bit ready;
    bit expect_ready;
    bit valid;
    logic [65:0] payload;
    stalled = held_before;
    ready = core_edge.s_axis_tready === 1'b1;
    if (checks_on) begin
      if (twice_phase != 0) begin
        judge_twice(stalled, ready);
      end else if (!ready_unjudged) begin
        if (window_left == 0 && !stalled && stall_request) begin
          stall_request = 1'b0;
          stall_window(LINE_BEATS - column);
          start_flush_window();
        end
        if (window_left == 0 && !stalled && !ready && flush_requested) begin
          flush_requested = 1'b0;
          start_flush_window();
        end
        expect_ready = !stalled && window_left == 0;
        if (ready != expect_ready) begin
          ready_errors++;
          fail($sformatf("s_axis_tready %b, expected %0b (%s, %0d unstalled cycles of pad or flush left)",
                         core_edge.s_axis_tready, expect_ready, stalled ? "stalled" : "not stalled", window_left));
        end
        if (window_left > 0 && !stalled) window_left--;
      end
      if (stalled) stalled_cycles++;
    end

    // transfer and framing
    if (core_edge.s_axis_tvalid === 1'b1 && ready) begin
      transfer_cycle[int'(transfers)] = cycle;
      transfers++;
      if (core_edge.s_axis_tuser === 1'b1) begin
        if (framed && column != 0) begin
          midline_starts++;
          window_left = LINE_BEATS - column + 1;
          note_midline(cycle);
        end
        framed = 1'b1;
        column = 1;
      end else if (framed) begin
        column = (column + 1) % LINE_BEATS;
      end
    end

    // a flush request that meets a held frame start
    if (checks_on && cycle == meet_request) begin
      meet_window = window_left;
      if (window_left >= 2) window_left += FLUSH_BEATS;
      else if (window_left == 1) window_left += 1 + FLUSH_BEATS;
      else fail("the aimed flush request reached the core with no held frame start waiting");
      meet_request = -1;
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
    held_before = output_held;
  end

  // The hold plan may change only two cycles ahead, so this block never meets a plan half written.
  always @(core_edge)
    m_axis_tready <= !(cycle + 1 >= hold_first && cycle + 1 < hold_first + hold_length);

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
  task automatic wait_transfer(input int index);
    int waited;
    waited = 0;
    forever begin
      @(core_edge);
      if (core_edge.s_axis_tready === 1'b1) break;
      waited++;
      if (waited == 20000) begin
        reported = 0;
        fail($sformatf("stimulus record %0d not taken after %0d cycles", index, waited));
        finish_run();
      end
    end
  endtask

  function automatic int signed_offset(input logic [39:0] record);
    return int'($signed(record[7:0]));
  endfunction

  // In the stall run an aim record is passed over, so the mid-line frame start follows the beat before it
  // without a gap. The hold is placed when the beat three ahead of the frame start is offered, which leaves
  // time for a hold that starts up to two cycles before the frame start is offered.
  function automatic int next_beat_record(input int index);
    int next;
    next = index + 1;
    if (stall_test && stim[next][39:36] == OP_AIM) next++;
    return stim[next][39:36] == OP_BEAT ? next : -1;
  endfunction

  task automatic plan_hold(input int index);
    logic [39:0] aim;
    if (!stall_test || index + 3 >= STIM_DEPTH || stim[index + 3][39:36] != OP_AIM) return;
    aim = stim[index + 3];
    hold_first = cycle + 1 + 3 + signed_offset(aim);
    hold_length = int'(aim[15:8]);
  endtask

  task automatic stream_beat(input int index);
    int next;
    if (!beat_presented) begin
      @(core_edge);
      plan_hold(index);
      present(stim[index]);
    end
    wait_transfer(index);
    next = next_beat_record(index);
    if (next >= 0) begin
      plan_hold(next);
      present(stim[next]);
    end else begin
      idle_stream();
    end
  endtask

  // FLUSH TRIALS
  // The FLUSH write starts on an hclk edge of one phase against clk, so that the request reaches the core a
  // fixed number of cycles after the write. That lead is measured in the first trial, and each trial then
  // offers its aimed beats so that the request meets the last of them at the trial's offset.
  int     lead = 12;
  int     flush_trials = 0;
  int     offset_hits [8];              // request cycle less the last aimed beat's transfer cycle, -3 to 4
  int     decode_requests = 0;          // a beat waits in the port register as the request reaches the core
  int     decode_starts = 0;            // a beat waits there in the cycle after, as the flush starts
  int     withheld_trials [WITHHELD_LIMIT + 1];
  int     withheld_beats = 0;
  int     trial_first [TRIAL_DEPTH];
  int     trials_listed = 0;

  task automatic offer_aimed(input int first, input int count, input longint first_offer);
    while (cycle < first_offer - 1) @(core_edge);
    present(stim[first]);
    for (int beat = 0; beat < count; beat++) begin
      wait_transfer(first + beat);
      if (beat + 1 < count) present(stim[first + beat + 1]);
    end
    idle_stream();
  endtask

  // Variant records replace those of the trial's frame as soon as the flush shows which aimed beats it took.
  task automatic settle_flush(input int trial, input int count, input longint write_cycle, input longint last_offer,
                              input longint transfers_before, input int offset);
    longint request;
    int     taken;
    int     withheld;
    int     hit;
    while (flush_low_cycle < 0) @(core_edge);
    request = flush_low_cycle - 1;
    lead = int'(request - write_cycle);
    taken = int'(transfers_at_flush - transfers_before);
    withheld = count - taken;
    hit = int'(request - last_offer);
    if (hit >= -3 && hit <= 4) offset_hits[hit + 3]++;
    for (int beat = 0; beat < taken; beat++) begin
      if (request - transfer_cycle[int'(transfers_before) + beat] == 1) decode_requests++;
      if (request - transfer_cycle[int'(transfers_before) + beat] == 0) decode_starts++;
    end
    $display("%s trial %0d: request %0d cycles after the write, offset %0d (aimed %0d), %0d of %0d aimed beats taken",
             label, trial, lead, hit, offset, taken, count);
    if (withheld < 0 || withheld > WITHHELD_LIMIT) begin
      fail($sformatf("trial %0d: %0d aimed beats taken of %0d", trial, taken, count));
      return;
    end
    withheld_trials[withheld]++;
    withheld_beats += withheld;
    if (withheld == 0) return;
    if (trial + 1 >= trials_listed) begin
      fail($sformatf("trial %0d has no expected records", trial));
      return;
    end
    for (int index = trial_first[trial]; index < trial_first[trial + 1]; index++) begin
      if (expected[index] !== withheld_expected[withheld - 1][index] && index < expect_index)
        fail($sformatf("trial %0d: record %0d was checked before the flush showed its variant", trial, index));
      expected[index] = withheld_expected[withheld - 1][index];
    end
  endtask

  task automatic aimed_flush(input int aim_index);
    int     offset;
    int     count;
    int     first;
    longint write_cycle;
    longint first_offer;
    longint transfers_before;
    logic [31:0] unused;
    offset = signed_offset(stim[aim_index]);
    count = int'(stim[aim_index][15:8]);
    first = aim_index + 1;
    if (count < 1 || count > WITHHELD_LIMIT || stim[first + count][39:36] != OP_FLUSH) begin
      fail($sformatf("aim record %0d is not followed by %0d beats and a flush", aim_index, count));
      finish_run();
    end
    idle_stream();
    wait_status_clear(FLUSH_BUSY, 10000);
    repeat (2) @(core_edge);
    transfers_before = transfers;

    do @(fabric_edge); while (hclk_cycle % WRITE_PHASES != WRITE_PHASES - 1);
    write_cycle = cycle;
    first_offer = write_cycle + lead - offset - (count - 1);
    if (first_offer <= cycle + 1) first_offer = cycle + 2;
    flush_low_cycle = -1;
    flush_requested = 1'b1;
    fork
      ahb_transfer(1'b1, CTRL, ENABLE | FLUSH, unused);
      offer_aimed(first, count, first_offer);
      settle_flush(flush_trials, count, write_cycle, first_offer + count - 1, transfers_before, offset);
    join
    flush_trials++;
    stim_index = first + count;
  endtask

  // FLUSH MEETS A HELD FRAME START
  // A plain flush at the start and at the end measures how many cycles after a FLUSH write on the fixed hclk phase
  // the request reaches the core; both must agree. Each trial then writes FLUSH on an edge of that phase and offers
  // the mid-line frame start so that the request reaches the core the aimed number of cycles after its transfer.
  // The phase repeats every WRITE_PHASES hclk cycles, which must be a whole number of clk cycles.
  int     meet_trials = 0;
  int     calibrations = 0;
  longint phase_cycle = -1;             // a cycle that ends on an hclk edge of the write phase
  int     phase_cycles = 0;             // clk cycles in WRITE_PHASES hclk cycles
  int     meet_transfer_hits = 0;       // request in the frame start's transfer cycle
  int     meet_decode_hits = 0;         // in the cycle after it, the grade's decode cycle
  int     meet_last_pad_hits = 0;       // in the cycle of the last pad beat
  int     meet_between_hits = 0;
  bit     meet_seen [LINE_BEATS][LINE_BEATS + 1];

  task automatic calibrate_flush(input int aim_index);
    longint write_cycle;
    int     measured;
    logic [31:0] unused;
    if (stim[aim_index + 1][39:36] != OP_FLUSH) begin
      fail($sformatf("calibration record %0d is not followed by a flush", aim_index));
      finish_run();
    end
    idle_stream();
    wait_status_clear(FLUSH_BUSY, 10000);
    repeat (2) @(core_edge);
    do @(fabric_edge); while (hclk_cycle % WRITE_PHASES != WRITE_PHASES - 1);
    write_cycle = cycle;
    flush_low_cycle = -1;
    flush_requested = 1'b1;
    fork
      ahb_transfer(1'b1, CTRL, ENABLE | FLUSH, unused);
      while (flush_low_cycle < 0) @(core_edge);
    join
    measured = int'(flush_low_cycle - 1 - write_cycle);
    $display("%s calibration %0d: request %0d cycles after the write", label, calibrations, measured);
    if (calibrations == 0) lead = measured;
    else if (measured != lead) fail($sformatf("the request came %0d cycles after the write, %0d before", measured,
                                              lead));
    calibrations++;
    phase_cycle = write_cycle;
    wait_status_clear(FLUSH_BUSY, 10000);
    stim_index = aim_index + 1;
  endtask

  task automatic meet_flush(input int aim_index);
    int     offset;
    int     start_column;
    longint write_cycle;
    longint planned;
    longint transfer;
    logic [31:0] unused;
    if (stim[aim_index][16]) begin
      calibrate_flush(aim_index);
      return;
    end
    offset = int'(stim[aim_index][15:0]);
    idle_stream();
    @(core_edge);                        // the count has taken the last beat of the partial line
    start_column = column;
    if (stim[aim_index + 1][39:36] != OP_FLUSH || stim[aim_index + 2][39:36] != OP_BEAT
        || stim[aim_index + 2][33] !== 1'b1 || !framed || start_column == 0 || calibrations == 0
        || offset > LINE_BEATS - start_column) begin
      fail($sformatf("aim record %0d: no partial line, flush and frame start for a request %0d cycles after it",
                     aim_index, offset));
      finish_run();
    end
    // the next write edge that leaves time to offer the frame start
    write_cycle = phase_cycle;
    while (write_cycle <= cycle + 1 || write_cycle + lead - offset <= cycle + 1) write_cycle += phase_cycles;
    planned = write_cycle + lead - offset;
    transfer = -1;
    fork
      begin
        do @(fabric_edge); while (cycle < write_cycle);
        if (cycle != write_cycle || hclk_cycle % WRITE_PHASES != WRITE_PHASES - 1)
          fail($sformatf("FLUSH write on the hclk edge in cycle %0d, planned for cycle %0d", cycle, write_cycle));
        meet_request = write_cycle + lead;
        ahb_transfer(1'b1, CTRL, ENABLE | FLUSH, unused);
      end
      begin
        while (cycle < planned - 1) @(core_edge);
        present(stim[aim_index + 2]);
        wait_transfer(aim_index + 2);
        transfer = cycle;
        idle_stream();
      end
    join
    if (transfer != planned)
      fail($sformatf("trial %0d: the frame start transferred in cycle %0d, planned for %0d", meet_trials, transfer,
                     planned));
    offset = int'(write_cycle + lead - transfer);
    $display("%s trial %0d: frame start in place of beat %0d, request %0d cycles after its transfer (last pad beat %0d)",
             label, meet_trials, start_column, offset, LINE_BEATS - start_column);
    if (offset >= 0 && offset <= LINE_BEATS - start_column) meet_seen[start_column][offset] = 1'b1;
    if (offset == 0) meet_transfer_hits++;
    else if (offset == 1) meet_decode_hits++;
    if (offset == LINE_BEATS - start_column) meet_last_pad_hits++;
    else if (offset > 1) meet_between_hits++;
    meet_trials++;
    stim_index = aim_index + 2;
  endtask

  // Frame starts whose every cycle from the transfer to the last pad beat met a request.
  function automatic string full_waits();
    string text;
    text = "";
    for (int start = 1; start < LINE_BEATS; start++) begin
      bit full;
      full = 1'b1;
      for (int offset = 0; offset <= LINE_BEATS - start; offset++) full &= meet_seen[start][offset];
      if (full) text = {text, $sformatf(" %0d", start)};
    end
    return text;
  endfunction

  // Trial frames in the order of the expected records, one a flush trial.
  task automatic list_trials();
    int frame;
    frame = -1;
    for (int index = 0; index < EXPECT_DEPTH && expected[index][111:108] == OUT_BEAT; index++) begin
      if (int'(expected[index][107:104]) != frame && trials_listed < TRIAL_DEPTH) begin
        frame = int'(expected[index][107:104]);
        trial_first[trials_listed] = index;
        trials_listed++;
      end
    end
    for (int index = 0; index < EXPECT_DEPTH; index++)
      if (expected[index][111:108] == OUT_END && trials_listed < TRIAL_DEPTH) begin
        trial_first[trials_listed] = index;
        trials_listed++;
        break;
      end
  endtask

  // FLUSH IN A STALL
  // m_axis_tready falls soon after the last beat of a take and stays low while the decided beats fill both output
  // entries. The next frame start is offered in the stall, FLUSH is written, and the hold ends once the request has
  // had time to reach the core.
  int     request_cycles = 0;           // clk cycles in which a request reaches the core after its write ends

  task automatic stall_flush(input int aim_index);
    int     fall;
    int     wait_cycles;
    int     phase;
    longint hold_start;
    longint hold_end;
    longint write_start;
    longint write_end;
    logic [31:0] unused;
    fall = int'(stim[aim_index][7:0]);
    wait_cycles = int'(stim[aim_index][15:8]);
    phase = int'(stim[aim_index][18:16]);
    if (stim[aim_index + 1][39:36] != OP_FLUSH || stim[aim_index + 2][39:36] != OP_BEAT
        || stim[aim_index + 2][33] !== 1'b1 || stim[aim_index - 1][39:36] != OP_BEAT || fall < 2 || fall > 15) begin
      give_up($sformatf("aim record %0d: no take, flush and frame start for a flush in a stall", aim_index));
    end

    // The beat before this record has just transferred, in the cycle that this edge ends.
    hold_start = cycle + fall;
    hold_end = -1;
    hold_length = 1 << 30;
    hold_first = hold_start;

    fork
      // the output stays held from the hold's first cycle to the cycle before it ends
      begin
        while (cycle < hold_start) @(core_edge);
        while (hold_end < 0 || cycle < hold_end) begin
          if (core_edge.m_axis_tvalid !== 1'b1 || core_edge.m_axis_tready !== 1'b0) begin
            give_up($sformatf("trial %0d: the output was not held in cycle %0d of the stall", stall_trials,
                              cycle - hold_start));
          end
          @(core_edge);
        end
      end
      begin
        while (cycle < hold_start + 150) @(core_edge);
        present(stim[aim_index + 2]);
        do @(fabric_edge); while (hclk_cycle % WRITE_PHASES != phase);
        write_start = cycle;
        ahb_transfer(1'b1, CTRL, ENABLE | FLUSH, unused);
        write_end = cycle;
        repeat (6) @(fabric_edge);
        repeat (wait_cycles) @(core_edge);
        hold_end = cycle + 2;
        if (hold_end - write_end <= request_cycles)
          fail($sformatf("trial %0d: the hold ends %0d cycles after the write, before the request must be in the core",
                         stall_trials, hold_end - write_end));
        $display("%s trial %0d: hold from %0d cycles after the last transfer, FLUSH written %0d cycles into it,%s",
                 label, stall_trials, fall, write_start - hold_start,
                 $sformatf(" hold ends %0d cycles after the write", hold_end - write_end));
        stall_release = hold_end;
        stall_request = 1'b1;
        hold_length = int'(hold_end - hold_start);
      end
    join

    // Back at the edge that ends the last stalled cycle, so the wait for the frame start sees the first unstalled
    // one.
    stim_index = aim_index + 1;
  endtask

  // FLUSH REQUESTED AGAIN
  // FLUSH is written on an hclk edge of one phase, and ahb_hresetn falls on an edge of the same phase the set number
  // of cycles into the flush and is released 16 ns later. Each setting runs first with ENABLE alone written after
  // the reset, which measures the low run, and then with ENABLE and FLUSH, which must add 2 + 2560 cycles to it.
  int     twice_trials = 0;
  longint twice_key [4];                // offset, phase, reset cycle and ENABLE write, from the first low cycle

  task automatic twice_flush(input int aim_index);
    int     offset;
    int     phase;
    bit     again;
    longint write_end;
    longint reset_cycle;
    longint enable_cycle;
    logic [31:0] value;
    logic [31:0] unused;
    offset = int'(stim[aim_index][15:0]);
    phase = int'(stim[aim_index][18:16]);
    again = stim[aim_index][20];
    if (stim[aim_index + 1][39:36] != OP_FLUSH || stim[aim_index + 2][39:36] != OP_BEAT
        || stim[aim_index + 2][33] !== 1'b1 || offset + 16 >= 1 + FLUSH_BEATS) begin
      give_up($sformatf("aim record %0d: no flush and frame start for a reset %0d cycles into the flush", aim_index,
                        offset));
    end
    if (again && (twice_reference < 0 || twice_key[0] != offset || twice_key[1] != phase)) begin
      give_up($sformatf("trial %0d: no reference trial with a reset %0d cycles into the flush on phase %0d",
                        twice_trials, offset, phase));
    end
    idle_stream();
    wait_status_clear(FLUSH_BUSY, 10000);
    read_register(STATUS, value);
    if ((value & ERROR_BITS) != 0)
      fail($sformatf("trial %0d: STATUS %h before the fabric reset clears it", twice_trials, value));
    repeat (2) @(core_edge);
    twice_expected = again ? twice_reference + 2 + FLUSH_BEATS : -1;
    twice_enable_time = -1;
    twice_phase = 1;

    do @(fabric_edge); while (hclk_cycle % WRITE_PHASES != phase);
    ahb_transfer(1'b1, CTRL, ENABLE | FLUSH, unused);
    write_end = cycle;
    while (twice_phase == 1 && cycle <= write_end + request_cycles + 1) @(core_edge);
    if (twice_phase != 2) begin
      give_up($sformatf("trial %0d: the ready did not fall within %0d cycles of the FLUSH write", twice_trials,
                        request_cycles + 1));
    end

    // fabric reset at the minimum length
    do @(fabric_edge); while (cycle < twice_first_low + offset || hclk_cycle % WRITE_PHASES != phase);
    reset_cycle = cycle - twice_first_low;
    ahb_hresetn <= 1'b0;
    #0.001;
    twice_reset_time = $realtime;
    repeat (8) @(fabric_edge);
    ahb_hresetn <= 1'b1;
    ahb_transfer(1'b0, STATUS, 32'h0, value);
    if ((value & FLUSH_BUSY) != 0) fail($sformatf("trial %0d: STATUS %h after the fabric reset", twice_trials, value));
    read_register(CTRL, value);
    if (value != 0) fail($sformatf("trial %0d: CTRL %h after the fabric reset", twice_trials, value));

    do @(fabric_edge); while (hclk_cycle % WRITE_PHASES != phase);
    enable_cycle = cycle - twice_first_low;
    ahb_transfer(1'b1, CTRL, again ? ENABLE | FLUSH : ENABLE, unused);
    twice_enable_time = $realtime;
    repeat (6) @(fabric_edge);
    if (twice_phase != 2) begin
      give_up($sformatf("trial %0d: the first flush ended before the second request could reach the core",
                        twice_trials));
    end
    $display("%s trial %0d: %0s after a reset %0d cycles into the flush, written %0d cycles into it, on phase %0d",
             label, twice_trials, again ? "ENABLE and FLUSH" : "ENABLE alone", reset_cycle, enable_cycle, phase);
    if (again && (twice_key[2] != reset_cycle || twice_key[3] != enable_cycle))
      fail($sformatf("trial %0d: reset and write at cycles %0d and %0d, the reference at %0d and %0d", twice_trials,
                     reset_cycle, enable_cycle, twice_key[2], twice_key[3]));
    twice_key = '{offset, phase, reset_cycle, enable_cycle};
    present(stim[aim_index + 2]);
    twice_trials++;
    stim_index = aim_index + 1;
  endtask

  // BUS RESET IN A LOW HREADYOUT
  // ahb_hresetn falls inside a cycle in which hreadyout is low, and hreadyout must then be high from just after the
  // fall until the release. The stream pauses in a gap meanwhile, and ENABLE is written again afterwards.
  int  reset_trials = 0;
  int  reset_kinds [2];
  int  reset_first_reads = 0;
  bit  reset_watch = 1'b0;

  always @(ahb_hreadyout)
    if (reset_watch && ahb_hreadyout !== 1'b1)
      fail($sformatf("trial %0d: hreadyout %b during ahb_hresetn", reset_trials, ahb_hreadyout));

  task automatic bus_reset(input int aim_index);
    bit     byte_read;
    real    fall_ns;
    bit     read_first;
    realtime cycle_start;
    realtime fall_time;
    longint enable_end;
    logic [31:0] value;
    logic [31:0] floor_value;
    logic [31:0] unused;
    byte_read = stim[aim_index][0];
    fall_ns = int'(stim[aim_index][15:8]) / 10.0;
    read_first = stim[aim_index][16];
    if (fall_ns < 0.1 || fall_ns > HCLK_PERIOD_NS - 0.15) begin
      give_up($sformatf("aim record %0d: a fall %0.1f ns into the cycle leaves no time to check before the next edge",
                        aim_index, fall_ns));
    end
    idle_stream();
    read_register(STATUS, value);
    if ((value & ERROR_BITS) != 0)
      fail($sformatf("trial %0d: STATUS %h before the fabric reset clears it", reset_trials, value));

    // address phase, then the cycle with hreadyout low
    @(fabric_edge);
    ahb_hsel <= 1'b1;
    ahb_haddr <= byte_read ? ID : CTRL;
    ahb_htrans <= 2'b10;
    ahb_hwrite <= !byte_read;
    ahb_hsize <= byte_read ? 3'd0 : 3'd2;
    @(fabric_edge);
    if (fabric_edge.ahb_hreadyout !== 1'b1)
      fail($sformatf("trial %0d: hreadyout low in the address phase", reset_trials));
    cycle_start = $realtime;
    ahb_hsel <= 1'b0;
    ahb_htrans <= 2'b00;
    ahb_hwrite <= 1'b0;
    ahb_hsize <= 3'd2;
    ahb_hwdata <= ENABLE;
    #(fall_ns - 0.05);
    if (ahb_hreadyout !== 1'b0 || (byte_read && ahb_hresp !== 1'b1)) begin
      give_up($sformatf("trial %0d: hreadyout %b hresp %b before the fall, not the %0s", reset_trials, ahb_hreadyout,
                        ahb_hresp, byte_read ? "first ERROR cycle" : "write's wait state"));
    end
    #0.05;
    ahb_hresetn = 1'b0;
    fall_time = $realtime;
    ready_unjudged = 1'b1;
    #0.05;
    if (ahb_hreadyout !== 1'b1)
      fail($sformatf("trial %0d: hreadyout %b %0.2f ns after ahb_hresetn fell, %0.2f ns before the next hclk edge",
                     reset_trials, ahb_hreadyout, $realtime - fall_time, cycle_start + HCLK_PERIOD_NS - $realtime));
    reset_watch = 1'b1;

    // release on the first hclk edge at least 16 ns after the fall, and a transfer in the next cycle
    do @(fabric_edge); while ($realtime - fall_time < RESET_NS);
    if (fabric_edge.ahb_hreadyout !== 1'b1) fail($sformatf("trial %0d: hreadyout low at the release", reset_trials));
    reset_watch = 1'b0;
    ahb_hresetn <= 1'b1;
    floor_value = 32'(16'h1000 + 16'(reset_trials));
    if (read_first) begin
      ahb_transfer(1'b0, ID, 32'h0, value);
      if (value !== ID_VALUE)
        fail($sformatf("trial %0d: ID reads %h in the first transfer after the release", reset_trials, value));
    end else begin
      ahb_transfer(1'b1, FLOOR, floor_value, unused);
      read_register(FLOOR, value);
      if (value !== floor_value)
        fail($sformatf("trial %0d: FLOOR reads %h after the first transfer wrote %h", reset_trials, value,
                       floor_value));
    end
    read_register(CTRL, value);
    if (value !== 32'h0) fail($sformatf("trial %0d: CTRL %h after the fabric reset", reset_trials, value));

    // the stream resumes once ENABLE is back at the core
    write_register(CTRL, ENABLE);
    enable_end = cycle;
    do @(core_edge); while (core_edge.s_axis_tready !== 1'b1 && cycle <= enable_end + request_cycles + 1);
    if (core_edge.s_axis_tready !== 1'b1) begin
      give_up($sformatf("trial %0d: the ready did not rise within %0d cycles of the ENABLE write", reset_trials,
                        request_cycles + 1));
    end
    ready_unjudged = 1'b0;
    $display("%s trial %0d: %0s, ahb_hresetn fell %0.1f ns into the cycle, first transfer after the release a %0s",
             label, reset_trials, byte_read ? "byte read in its first ERROR cycle" : "word write in its wait state",
             fall_ns, read_first ? "read" : "write");
    reset_kinds[byte_read]++;
    if (read_first) reset_first_reads++;
    reset_trials++;
  endtask

  // STIMULUS PLAYER
  task automatic plain_flush();
    flush_low_cycle = -1;
    flush_requested = 1'b1;
    write_register(CTRL, ENABLE | FLUSH);
    wait_status_clear(FLUSH_BUSY, 10000);
  endtask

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
        OP_AIM: begin
          if (flush_test) aimed_flush(stim_index);
          else if (meet_test) meet_flush(stim_index);
          else if (stall_flush_test) stall_flush(stim_index);
          else if (twice_test) twice_flush(stim_index);
          else if (bus_reset_test) bus_reset(stim_index);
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
    int quiet;
    quiet = 0;
    while (expected[expect_index][111:108] == OUT_BEAT && quiet < 4000) begin
      int previous;
      previous = expect_index;
      @(core_edge);
      quiet = expect_index == previous ? quiet + 1 : 0;
    end
    if (expected[expect_index][111:108] != OUT_END)
      fail($sformatf("output ended early: next expected frame %0d row %0d beat %0d", expected[expect_index][107:104],
                     expected[expect_index][103:92], expected[expect_index][91:84]));
    repeat (100) @(core_edge);
  endtask

  // COUNTERS
  // PIXELS counts every beat taken into a frame, so each aimed beat that a flush withheld is two pixels fewer
  // than the model's count with every aimed beat taken.
  task automatic counter_check();
    logic [31:0] pixels;
    logic [31:0] detections;
    logic [31:0] stalls;
    longint want_pixels;
    longint want_detections;
    int index;
    index = 0;
    want_detections = 0;
    while (expected[index][111:108] == OUT_BEAT) begin
      want_detections += int'(expected[index][24]) + int'(expected[index][56]);
      index++;
    end
    want_pixels = longint'(expected[index][31:0]) - 2 * withheld_beats;
    write_register(CTRL, ENABLE | SNAPSHOT);
    wait_status_clear(SNAPSHOT_BUSY, 1000);
    read_register(PIXELS, pixels);
    read_register(DETECTIONS, detections);
    read_register(STALLS, stalls);
    $display("%s: PIXELS %0d, DETECTIONS %0d, STALLS %0d; the model gives %0d and %0d, the holds %0d stalled cycles",
             label, pixels, detections, stalls, want_pixels, want_detections, stalled_cycles);
    if (longint'(pixels) != want_pixels) fail($sformatf("PIXELS reads %0d, expected %0d", pixels, want_pixels));
    if (longint'(detections) != want_detections)
      fail($sformatf("DETECTIONS reads %0d, expected %0d", detections, want_detections));
    if (longint'(stalls) != stalled_cycles)
      fail($sformatf("STALLS reads %0d, the holds give %0d stalled cycles", stalls, stalled_cycles));
  endtask

  // MAIN
  function automatic string counts(input int values [8]);
    string text;
    text = "";
    for (int offset = -3; offset <= 4; offset++)
      text = {text, $sformatf(" %0d:%0d", offset, values[offset + 3])};
    return text;
  endfunction

  task automatic finish_run();
    if (flush_test) begin
      $display("%s: %0d trials, request %0d cycles after the FLUSH write, %0d output beats checked", label,
               flush_trials, lead, out_beats);
      $display("%s: request cycle less the last aimed transfer cycle, trials by offset:%s", label,
               counts(offset_hits));
      $display("%s: request in the decode cycle of a waiting beat %0d, flush start with a beat waiting %0d", label,
               decode_requests, decode_starts);
      $display("%s: trials with 0, 1 and 2 aimed beats withheld %0d %0d %0d", label, withheld_trials[0],
               withheld_trials[1], withheld_trials[2]);
      if (decode_requests == 0) fail("no flush request reached the core in a decode cycle");
      if (decode_starts == 0) fail("no flush started with a beat waiting in the port register");
    end else if (meet_test) begin
      string full;
      full = full_waits();
      $display("%s: %0d trials, request %0d cycles after the FLUSH write (measured %0d times), %0d output beats checked",
               label, meet_trials, lead, calibrations, out_beats);
      $display("%s: request in the transfer cycle %0d, the cycle after it %0d, the last pad beat's cycle %0d, between %0d",
               label, meet_transfer_hits, meet_decode_hits, meet_last_pad_hits, meet_between_hits);
      $display("%s: every cycle of the wait met for frame starts in place of beat:%s", label, full);
      if (calibrations < 2) fail("the request's lead was not measured at the start and at the end");
      if (meet_transfer_hits == 0) fail("no request reached the core in a frame start's transfer cycle");
      if (meet_decode_hits == 0) fail("no request reached the core in the cycle after a frame start's transfer");
      if (meet_last_pad_hits == 0) fail("no request reached the core in the cycle of the last pad beat");
      if (full.len() == 0) fail("no frame start met a request in every cycle of its wait");
    end else if (stall_flush_test) begin
      $display("%s: %0d trials, %0d with the take ending on a line boundary and %0d in mid-line, %0d stalled cycles",
               label, stall_trials, stall_whole_lines, stall_short_lines, stalled_cycles);
      if (stall_whole_lines == 0) fail("no flush in a stall with the take ending on a line boundary");
      if (stall_short_lines == 0) fail("no flush in a stall with the take ending in mid-line");
    end else if (twice_test) begin
      $display("%s: %0d trials, %0d low runs measured with ENABLE alone, %0d with the flush requested again", label,
               twice_trials, twice_references, twice_repeats);
      if (twice_references == 0 || twice_repeats != twice_references)
        fail("the trials with the flush requested again do not each follow a measured trial");
    end else if (bus_reset_test) begin
      $display("%s: %0d trials, %0d in a write's wait state and %0d in a read's first ERROR cycle, %0d read first",
               label, reset_trials, reset_kinds[0], reset_kinds[1], reset_first_reads);
      if (reset_kinds[0] == 0 || reset_kinds[1] == 0) fail("a kind of transfer met no fabric reset with hreadyout low");
      if (reset_first_reads == 0 || reset_first_reads == reset_trials)
        fail("the first transfers after the release were not both reads and writes");
    end else begin
      string lengths;
      lengths = "";
      for (int length = 1; length < 16; length++)
        if (waits_by_length[length] != 0) lengths = {lengths, $sformatf(" %0d:%0d", length, waits_by_length[length])};
      $display("%s: %0d mid-line frame starts, %0d stalled cycles, %0d output beats checked", label, midline_starts,
               stalled_cycles, out_beats);
      $display("%s: holds that stall before the transfer %0d, from the decode cycle %0d, later in the pad %0d",
               label, stalls_before, long_waits + decode_ending_stalls, stalls_later);
      $display("%s: frame start waits in the port register through stalls of length:%s", label, lengths);
      $display("%s: stall ends in the decode cycle %0d, waits through several stalled cycles %0d", label,
               decode_ending_stalls, long_waits);
      if (decode_ending_stalls == 0) fail("no stall ended in the decode cycle of a mid-line frame start");
      if (long_waits == 0) fail("no mid-line frame start waited through a stall of several cycles");
    end
    if (errors == 0) $display("%s PASS: %0d output beats bit-exact, every ready cycle as the rules give", label,
                              out_beats);
    else $display("%s FAIL: %0d errors, %0d of them in s_axis_tready", label, errors, ready_errors);
    $finish;
  endtask

  initial begin
    foreach (stim[index]) stim[index] = {OP_END, 36'h0};
    foreach (expected[index]) expected[index] = {OUT_END, 108'h0};
    #0.002;
    flush_test = test == "flush_decode";
    stall_test = test == "frame_stall";
    meet_test = test == "flush_meet";
    stall_flush_test = test == "flush_stall";
    twice_test = test == "flush_twice";
    bus_reset_test = test == "bus_reset_ready";
    label = flush_test ? "FLUSH DECODE" : stall_test ? "FRAME STALL" : meet_test ? "FLUSH MEET"
          : stall_flush_test ? "FLUSH STALL" : twice_test ? "FLUSH TWICE" : bus_reset_test ? "BUS RESET READY"
          : "DECODE CASES";
    if (!flush_test && !stall_test && !meet_test && !stall_flush_test && !twice_test && !bus_reset_test) begin
      fail($sformatf("unknown run %s", test));
      finish_run();
    end
    phase_cycles = int'(WRITE_PHASES * HCLK_PERIOD_NS / period_ns);
    request_cycles = int'($ceil(3.0 * HCLK_PERIOD_NS / period_ns)) + 3;
    if ((meet_test || twice_test)
        && (phase_cycles < 1 || phase_cycles * period_ns < WRITE_PHASES * HCLK_PERIOD_NS - 0.0005
            || phase_cycles * period_ns > WRITE_PHASES * HCLK_PERIOD_NS + 0.0005)) begin
      fail($sformatf("a clk period of %0.4f ns gives no whole number of cycles in %0d hclk cycles", period_ns,
                     WRITE_PHASES));
      finish_run();
    end
    $readmemh($sformatf("%s/%s.stim", cases, test), stim);
    $readmemh($sformatf("%s/%s.exp", cases, test), expected);
    $readmemh($sformatf("%s/%s.cfg", cases, test), configs);
    if (flush_test) begin
      for (int withheld = 1; withheld <= WITHHELD_LIMIT; withheld++) begin
        for (int index = 0; index < EXPECT_DEPTH; index++) withheld_expected[withheld - 1][index] = {OUT_END, 108'h0};
        $readmemh($sformatf("%s/%s_withheld_%0d.exp", cases, test, withheld), withheld_expected[withheld - 1]);
      end
      list_trials();
    end
    if (stim[0][39:36] == OP_END || expected[0][111:108] != OUT_BEAT) begin
      fail($sformatf("no case records in %s for %s", cases, test));
      finish_run();
    end

    #(RESET_NS + 4 * period_ns);
    @(fabric_edge);
    ahb_hresetn <= 1'b1;
    @(negedge clk);
    rst_n = 1'b1;
    repeat (8) @(core_edge);

    play();
    drain();
    counter_check();
    finish_run();
  end

  // WATCHDOG
  initial begin
    #2000000;
    reported = 0;
    fail($sformatf("watchdog: run did not finish (stimulus record %0d, expected record %0d)", stim_index,
                   expect_index));
    finish_run();
  end

endmodule
