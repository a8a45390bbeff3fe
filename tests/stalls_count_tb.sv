`timescale 1ns/1ps

module stalls_count_tb;

  localparam real CLK_PERIOD_NS = 0.625;
  localparam int CYCLES = 40000;
  localparam int MIN_HITS = 20;
  localparam int REPORT_LIMIT = 20;
  localparam logic [31:0] PRELOAD = 32'hFFFF_FF80;

  // PORTS
  logic             clk = 1'b0;
  logic             core_rst = 1'b1;
  logic             stall = 1'b0;
  logic             snapshot_request = 1'b0;
  logic             snapshot_acknowledge;
  logic [31:0]      snapshot_stalls;
  // verilator lint_off UNUSEDSIGNAL
  logic             commit_acknowledge;
  logic             flush_acknowledge;
  logic [1:0]       error_request;
  logic [3:0]       staged_guard;
  logic [9:0]       staged_recip;
  logic [15:0]      staged_floor;
  logic             commit_ready;
  logic [64*16-1:0] active_table;
  logic             core_enable;
  logic             flush_go;
  logic             flush_waiting;
  logic [31:0]      snapshot_pixels;
  logic [31:0]      snapshot_detections;
  logic [31:0]      snapshot_saturated;
  // verilator lint_on UNUSEDSIGNAL

  cfar_config #(
    .LANES (2)
  ) dut (
    .clk                  (clk),
    .core_rst             (core_rst),
    .scan_en              (1'b0),
    .enable_request       (1'b1),
    .commit_request       (1'b0),
    .commit_acknowledge   (commit_acknowledge),
    .snapshot_request     (snapshot_request),
    .snapshot_acknowledge (snapshot_acknowledge),
    .flush_request        (1'b0),
    .flush_acknowledge    (flush_acknowledge),
    .error_request        (error_request),
    .error_acknowledge    (2'b00),
    .config_guard         (4'd3),
    .config_recip         (10'd0),
    .config_floor         (16'd0),
    .config_table         ('0),
    .staged_guard         (staged_guard),
    .staged_recip         (staged_recip),
    .staged_floor         (staged_floor),
    .commit_ready         (commit_ready),
    .commit_taken         (1'b0),
    .table_load           (1'b0),
    .config_applied       (1'b0),
    .active_table         (active_table),
    .core_enable          (core_enable),
    .flush_go             (flush_go),
    .flush_waiting        (flush_waiting),
    .flush_done           (1'b0),
    .line_error_event     (1'b0),
    .frame_error_event    (1'b0),
    .pixels_counted       (1'b0),
    .pixels_waiting       (1'b0),
    .detections_count     (2'd0),
    .stall                (stall),
    .snapshot_pixels      (snapshot_pixels),
    .snapshot_detections  (snapshot_detections),
    .snapshot_stalls      (snapshot_stalls),
    .saturated_count      (2'd0),
    .snapshot_saturated   (snapshot_saturated)
  );

  always #(CLK_PERIOD_NS / 2.0) clk = ~clk;

  // REFERENCE COUNT
  // Inputs change on the falling edge, and the count then holds every stalled cycle up to the last rising edge.
  logic [31:0] count = '0;
  logic        wrap_last = 1'b0;
  logic        acknowledge_last = 1'b0;
  int          errors = 0;
  int          snapshots = 0;
  int          wrap_hits = 0;
  int          carry_hits [2] = '{0, 0};
  int          wrapped_hits = 0;

  task automatic fail(input string message);
    errors++;
    if (errors <= REPORT_LIMIT) $display("ERROR %0.3f ns: %s", $realtime, message);
  endtask

  // Each snapshot is judged on the edge that raises the acknowledge, which is the edge that loads the copy.
  task automatic judge_edge();
    bit wrap;
    wrap = stall && count[3:0] == 4'hF;
    count = count + 32'(stall);
    if (snapshot_acknowledge && !acknowledge_last) begin
      snapshots++;
      if (wrap) wrap_hits++;
      if (wrap_last) carry_hits[stall]++;
      if (count < PRELOAD) wrapped_hits++;
      if (snapshot_stalls !== count)
        fail($sformatf("snapshot %0d reads %h, %h stalled cycles (stall %0b, carry out %0b, carry before %0b)",
                       snapshots, snapshot_stalls, count, stall, wrap, wrap_last));
    end
    wrap_last = wrap;
    acknowledge_last = snapshot_acknowledge;
  endtask

  // STALL PATTERN
  // Long stall runs put many snapshots on a carry out of the low bits and on the cycle after it.
  function automatic logic next_stall();
    return stall ? ($urandom % 4) != 0 : ($urandom % 3) == 0;
  endfunction

  // SNAPSHOT HANDSHAKE
  // A four-phase request as the fabric gives it, with a random wait before each.
  int wait_cycles = 0;

  task automatic drive_request();
    if (wait_cycles > 0) begin
      wait_cycles--;
    end else if (!snapshot_request && !snapshot_acknowledge) begin
      snapshot_request = 1'b1;
    end else if (snapshot_request && snapshot_acknowledge) begin
      snapshot_request = 1'b0;
      wait_cycles = $urandom % 6;
    end
  endtask

  initial begin
    void'($urandom(7));
    repeat (8) @(negedge clk);
    core_rst = 1'b0;
    repeat (2) @(negedge clk);

    // The count starts near 2^32, so that snapshots are also taken across the wrap.
    force dut.stalls_high = PRELOAD[31:4];
    force dut.stalls_low = PRELOAD[3:0];
    #0.1;
    release dut.stalls_high;
    release dut.stalls_low;
    count = PRELOAD;

    repeat (CYCLES) begin
      @(negedge clk);
      judge_edge();
      stall = next_stall();
      drive_request();
    end

    $display("STALLS %0d snapshots: %0d with a carry out of the low bits in their cycle, %0d and %0d in the cycle",
             snapshots, wrap_hits, carry_hits[0], carry_hits[1]);
    $display("STALLS after one (stall low and high), %0d after the wrap at 2^32", wrapped_hits);
    if (wrap_hits < MIN_HITS || carry_hits[0] < MIN_HITS || carry_hits[1] < MIN_HITS || wrapped_hits < MIN_HITS)
      fail($sformatf("fewer than %0d snapshots in one of the carry cases", MIN_HITS));
    if (errors == 0) $display("STALLS CHECK PASS");
    else $display("STALLS CHECK FAIL: %0d errors", errors);
    $finish;
  end

endmodule
