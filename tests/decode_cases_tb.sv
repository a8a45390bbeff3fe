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
  localparam logic [11:0] TABLE = 12'h100;

  localparam logic [31:0] ENABLE = 32'h1;
  localparam logic [31:0] COMMIT = 32'h2;
  localparam logic [31:0] SNAPSHOT = 32'h4;
  localparam logic [31:0] FLUSH = 32'h8;
  localparam logic [31:0] COMMIT_PENDING = 32'h1;
  localparam logic [31:0] FLUSH_BUSY = 32'h4;
  localparam logic [31:0] SNAPSHOT_BUSY = 32'h8;
  localparam logic [31:0] ERROR_BITS = 32'h300;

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

  // The grade by default; release 1.3's top with DECODE_DUT=cfar.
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
      if (window_left == 0 && !stalled && !ready && flush_requested) begin
        flush_low_cycle = cycle;
        transfers_at_flush = transfers;
        window_left = 1 + (LINE_BEATS - column) % LINE_BEATS + FLUSH_BEATS;
        flush_requested = 1'b0;
        framed = 1'b0;
        column = 0;
      end
      expect_ready = !stalled && window_left == 0;
      if (ready != expect_ready) begin
        ready_errors++;
        fail($sformatf("s_axis_tready %b, expected %0b (%s, %0d unstalled cycles of pad or flush left)",
                       core_edge.s_axis_tready, expect_ready, stalled ? "stalled" : "not stalled", window_left));
      end
      if (window_left > 0 && !stalled) window_left--;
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
    label = flush_test ? "FLUSH DECODE" : stall_test ? "FRAME STALL" : meet_test ? "FLUSH MEET" : "DECODE CASES";
    if (!flush_test && !stall_test && !meet_test) begin
      fail($sformatf("unknown run %s", test));
      finish_run();
    end
    phase_cycles = int'(WRITE_PHASES * HCLK_PERIOD_NS / period_ns);
    if (meet_test && (phase_cycles < 1 || phase_cycles * period_ns < WRITE_PHASES * HCLK_PERIOD_NS - 0.0005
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
