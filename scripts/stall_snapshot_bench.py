import re
import sys


def make(source, target):
    text = open(source).read()

    def replace(old, new):
        nonlocal text
        if text.count(old) != 1:
            sys.exit(f"stall_snapshot_bench: {old.strip()!r} found {text.count(old)} times, expected once")
        text = text.replace(old, new)

    replace('  string cases = "tests/cases";\n',
            '  string cases = "tests/cases";\n  string case_name;\n')
    replace('    #0.001;\n    $readmemh($sformatf("%s/%s.stim", cases, test), stim);\n',
            '    #0.001;\n    if (!$value$plusargs("case=%s", case_name)) case_name = test;\n'
            '    $readmemh($sformatf("%s/%s.stim", cases, case_name), stim);\n')
    for kind, array in (("exp", "expected"), ("cfg", "configs"), ("sat", "saturated_case")):
        replace(f'$readmemh($sformatf("%s/%s.{kind}", cases, test), {array});',
                f'$readmemh($sformatf("%s/%s.{kind}", cases, case_name), {array});')
    replace("  // MAIN\n  task automatic finish_run();\n",
            SNAPSHOTS + "\n  // MAIN\n  task automatic finish_run();\n"
            '    if (test == "stall_snapshots") stall_snapshot_summary();\n')
    replace('    if (test == "registers") register_checks();\n',
            '    if (test == "stall_snapshots") begin\n'
            "      fork\n"
            "        stall_snapshots();\n"
            "      join_none\n"
            "    end\n"
            '    if (test == "registers") register_checks();\n')
    open(target, "w").write(text)


SNAPSHOTS = """\
  // STALL SNAPSHOTS
  // One counter snapshot is aimed into each long output hold: at every offset of a 256-cycle window of the
  // stall, and at the last stalled cycle of a stall that ends on a multiple of 256 and the cycle after it.
  // Each hold is released so that its stall ends on a multiple of 256, so the offsets give every low byte of
  // STALLS, and a carry out of a low part of up to 8 bits meets a snapshot in its own cycle and the next.
  // Inside a stall only STALLS moves, so a snapshot is aimed from the hclk edge of its write, by a lead
  // measured first in steady streaming, where PIXELS gives the cycle. A stall counted a cycle late then shows
  // at the first stalled cycle, where PIXELS has moved and STALLS has not.
  localparam int WINDOW = 256;
  localparam int INSIDE_TARGETS = WINDOW + 1;     // offsets 0 to 256 inside a longer stall
  localparam int END_LAST = INSIDE_TARGETS;       // last stalled cycle of a stall that ends on a carry
  localparam int END_AFTER = INSIDE_TARGETS + 1;  // the cycle after it
  localparam int TARGETS = INSIDE_TARGETS + 2;
  localparam int ATTEMPT_LIMIT = 4 * TARGETS;
  localparam int PHASE_BINS = 16;
  localparam int READ_CYCLES = 112;               // from a snapshot to its last counter read, with room

  bit      target_reached [TARGETS];
  bit      residue_seen [WINDOW];
  int      write_lead [PHASE_BINS];
  bit      write_lead_known [PHASE_BINS];
  int      hold_lead = 2;
  int      release_tail = 2;
  realtime hclk_rise_time = 0.0;
  realtime core_period = 0.0;
  int      pixels_total [CYCLE_DEPTH];
  int      flags_total [CYCLE_DEPTH];
  int      saturated_total [CYCLE_DEPTH];
  int      totals_upto = 0;
  int      held_stalls = 0;
  int      longest_stall = 0;
  int      stall_snapshots_taken = 0;
  int      stall_snapshot_attempts = 0;
  int      stall_snapshot_mismatches = 0;
  int      phase_snapshots = 0;
  int      aim_differences = 0;
  bit      stall_snapshots_done = 1'b0;

  always @(posedge hclk) hclk_rise_time = $realtime;

  function automatic void extend_totals(input longint upto);
    int last;
    last = upto < CYCLE_DEPTH ? int'(upto) : CYCLE_DEPTH - 1;
    for (int at = totals_upto + 1; at <= last; at++) begin
      pixels_total[at] = pixels_total[at - 1] + int'(taken_pixels[at]);
      flags_total[at] = flags_total[at - 1] + int'(sent_flags[at]);
      saturated_total[at] = saturated_total[at - 1] + int'(sent_saturated[at]);
    end
    if (last > totals_upto) totals_upto = last;
  endfunction

  function automatic int stalls_through(input longint at);
    return stall_prefix[int'(at) + 1] - stall_prefix[int'(count_base)];
  endfunction

  function automatic bit stalled_in(input longint at);
    return stall_prefix[int'(at) + 1] != stall_prefix[int'(at)];
  endfunction

  // Cycles from first to last whose counts since the core reset equal the snapshot's, and the STALLS values
  // of the cycles whose other counts agree.
  task automatic snapshot_cycles(input longint first, input longint last, input logic [31:0] pixels,
                                 input logic [31:0] detections, input logic [31:0] stalls,
                                 input logic [31:0] saturated, output longint found, output int hits,
                                 output int others, output int expected_low, output int expected_high);
    int base;
    found = -1;
    hits = 0;
    others = 0;
    expected_low = 0;
    expected_high = 0;
    base = int'(count_base);
    extend_totals(last + 1);
    for (longint at = first > count_base ? first : count_base + 1; at <= last && at + 1 < CYCLE_DEPTH; at++) begin
      if (pixels_total[int'(at)] - pixels_total[base] == int'(pixels)
          && flags_total[int'(at)] - flags_total[base] == int'(detections)
          && saturated_total[int'(at)] - saturated_total[base] == int'(saturated)) begin
        if (others == 0) expected_low = stalls_through(at);
        expected_high = stalls_through(at);
        others++;
        if (stalls_through(at) == int'(stalls)) begin
          if (hits == 0) found = at;
          hits++;
        end
      end
    end
  endtask

  // The write starts on the hclk edge at write_time, with the bus already held.
  task automatic aimed_snapshot(input realtime write_time, output longint requested, output longint settled,
                                output logic [31:0] pixels, output logic [31:0] detections,
                                output logic [31:0] stalls, output logic [31:0] saturated, output bit on_time);
    logic [31:0] unused;
    bit error;
    int waits;
    while ($realtime < write_time - 0.001) @(fabric_edge);
    on_time = $realtime < write_time + 0.001;
    requested = cycle;
    ahb_raw(1'b1, CTRL, ENABLE | SNAPSHOT, 3'd2, unused, error, waits);
    ahb_release();
    if (error || waits != 1) fail("SNAPSHOT write for a stall snapshot not served");
    wait_status_clear(SNAPSHOT_BUSY, 1000);
    settled = cycle;
    read_register(PIXELS, pixels);
    read_register(DETECTIONS, detections);
    read_register(STALLS, stalls);
    read_register(SATURATED, saturated);
  endtask

  function automatic bit write_phase(input realtime write_time, input realtime now_time, output int bin,
                                     output int edges);
    real position;
    real fraction;
    position = (write_time - now_time) / core_period;
    fraction = position - $floor(position);
    bin = int'($floor(fraction * PHASE_BINS));
    edges = int'($ceil(position));
    return position >= 1.0 && fraction > 0.02 && fraction < 0.98;
  endfunction

  // Write phases
  // A snapshot in steady streaming, on an hclk edge whose phase has no lead yet. The bus is held from an
  // hclk edge, so the next ones are known in time.
  task automatic measure_phase(output bit measured);
    longint now_cycle;
    realtime now_time;
    realtime write_time;
    longint write_edge;
    longint requested;
    longint settled;
    logic [31:0] values [4];
    bit     on_time;
    int     bin;
    int     edges;
    bit     chosen;
    longint found;
    int     hits;
    int     others;
    int     low;
    int     high;
    measured = 1'b0;
    ahb_acquire();
    @(core_edge);
    now_cycle = cycle;
    now_time = $realtime;
    chosen = 1'b0;
    for (int m = 2; m <= 40 && !chosen; m++) begin
      write_time = hclk_rise_time + HCLK_PERIOD_NS * m;
      if (write_phase(write_time, now_time, bin, edges) && !write_lead_known[bin]) begin
        chosen = 1'b1;
        write_edge = now_cycle + edges;
      end
    end
    if (!chosen) begin
      ahb_release();
      return;
    end
    aimed_snapshot(write_time, requested, settled, values[0], values[1], values[2], values[3], on_time);
    snapshot_cycles(requested, settled - 2, values[0], values[1], values[2], values[3], found, hits, others,
                    low, high);
    phase_snapshots++;
    if (hits == 0) begin
      stall_snapshot_mismatches++;
      $display("STALL SNAPSHOT MISMATCH: phase snapshot after cycle %0d: PIXELS %0d, DETECTIONS %0d, STALLS %0d fit no core cycle",
               requested, values[0], values[1], values[2]);
      fail("a snapshot in streaming fits no core cycle");
    end else if (on_time && hits == 1 && others == 1) begin
      write_lead[bin] = int'(found - write_edge);
      write_lead_known[bin] = 1'b1;
      measured = 1'b1;
      $display("STALL SNAPSHOT phase %0d: snapshot %0d cycles after the write edge", bin, write_lead[bin]);
    end
  endtask

  // Picks the hclk edge for the write and the cycle at which m_axis_tready goes low, so that the snapshot
  // lands offset cycles into the stall.
  task automatic plan_attempt(input int offset, input longint now_cycle, input realtime now_time,
                              output realtime write_time, output longint write_edge, output int bin,
                              output longint hold_cycle, output bit planned);
    int edges;
    planned = 1'b0;
    for (int m = 1; m <= 400 && !planned; m++) begin
      write_time = hclk_rise_time + HCLK_PERIOD_NS * m;
      if (write_phase(write_time, now_time, bin, edges) && write_lead_known[bin]) begin
        write_edge = now_cycle + edges;
        hold_cycle = write_edge + write_lead[bin] - offset - hold_lead;
        planned = hold_cycle >= now_cycle + 2;
      end
    end
  endtask

  // Holds the output from hold_cycle, and releases it so that the stall ends on a multiple of 256 and lasts
  // past the snapshot and its reads.
  task automatic hold_stall(input int target, input int offset, input longint hold_cycle, output longint first,
                            output int length, output int start_count);
    longint at;
    int     planned_length;
    int     minimum;
    int     seen;
    first = -1;
    length = 0;
    start_count = 0;
    while (cycle < hold_cycle - 1) @(core_edge);
    @(negedge clk);
    hold_output = 1'b1;

    // first stalled cycle
    at = hold_cycle - 1;
    while (first < 0 && at < hold_cycle + 64) begin
      @(core_edge);
      while (first < 0 && at + 2 <= cycle) begin
        if (stalled_in(at)) first = at;
        at++;
      end
    end
    if (first < 0) begin
      @(negedge clk);
      hold_output = 1'b0;
      return;
    end
    hold_lead = int'(first - hold_cycle);
    start_count = stalls_through(first - 1);

    // release
    minimum = target >= END_LAST ? WINDOW : offset + READ_CYCLES;
    planned_length = minimum + (WINDOW - (start_count + minimum) % WINDOW) % WINDOW;
    forever begin
      @(core_edge);
      seen = stall_prefix[int'(cycle) - 1] - stall_prefix[int'(first)];
      if (seen >= planned_length - release_tail || seen < int'(cycle - 1 - first)) break;
    end
    @(negedge clk);
    hold_output = 1'b0;

    // last stalled cycle
    at = first + seen;
    while (length == 0) begin
      @(core_edge);
      while (length == 0 && at + 2 <= cycle) begin
        if (!stalled_in(at)) length = int'(at - first);
        at++;
      end
    end
    release_tail = length - seen;
    held_stalls++;
    if (length > longest_stall) longest_stall = length;
  endtask

  task automatic stall_attempt(input int target);
    int      offset;
    longint  now_cycle;
    realtime now_time;
    realtime write_time;
    longint  write_edge;
    int      bin;
    longint  hold_cycle;
    bit      planned;
    longint  requested;
    longint  settled;
    logic [31:0] values [4];
    bit      on_time;
    longint  first;
    int      length;
    int      start_count;
    longint  found;
    int      hits;
    int      others;
    int      low;
    int      high;
    longint  predicted;
    longint  landed;
    int      at_offset;
    bit      carry_end;
    offset = target == END_LAST ? WINDOW - 1 : target == END_AFTER ? WINDOW : target;
    ahb_acquire();
    @(core_edge);
    now_cycle = cycle;
    now_time = $realtime;
    plan_attempt(offset, now_cycle, now_time, write_time, write_edge, bin, hold_cycle, planned);
    if (!planned) begin
      ahb_release();
      fail($sformatf("no hclk edge found to aim a snapshot at stall offset %0d", offset));
      return;
    end
    fork
      aimed_snapshot(write_time, requested, settled, values[0], values[1], values[2], values[3], on_time);
      hold_stall(target, offset, hold_cycle, first, length, start_count);
    join
    stall_snapshots_taken++;
    snapshot_cycles(requested, settled - 2, values[0], values[1], values[2], values[3], found, hits, others,
                    low, high);
    predicted = write_edge + write_lead[bin];
    if (hits == 0) begin
      stall_snapshot_mismatches++;
      if (others == 0)
        $display("STALL SNAPSHOT MISMATCH: snapshot aimed at cycle %0d (stall from cycle %0d, offset %0d): PIXELS %0d, DETECTIONS %0d, SATURATED %0d fit no core cycle from %0d to %0d",
                 predicted, first, offset, values[0], values[1], values[3], requested, settled - 2);
      else
        $display("STALL SNAPSHOT MISMATCH: snapshot aimed at cycle %0d (stall from cycle %0d, offset %0d): STALLS %0d, the ports give %0d to %0d in the cycles of the other counts",
                 predicted, first, offset, values[2], low, high);
      fail($sformatf("STALLS %0d of a snapshot in a long stall fits no core cycle", values[2]));
      return;
    end
    if (!on_time || length == 0) return;

    // A snapshot counts only where the ports put it in the aimed cycle. Where the last stalled cycle and the
    // one after hold the same counts, the aimed cycle must be one of them.
    landed = predicted >= found && predicted < found + hits ? predicted : -1;
    if (hits == 1 && found != predicted) aim_differences++;
    if (landed < 0) return;
    at_offset = int'(landed - first);
    carry_end = (start_count + length) % WINDOW == 0;
    if (at_offset >= 0 && at_offset < INSIDE_TARGETS && at_offset <= length - 2) target_reached[at_offset] = 1'b1;
    if (carry_end && at_offset == length - 1) target_reached[END_LAST] = 1'b1;
    if (carry_end && at_offset == length) target_reached[END_AFTER] = 1'b1;
    if (at_offset >= 1 && at_offset <= length - 2) residue_seen[int'(values[2]) % WINDOW] = 1'b1;
    $display("STALL SNAPSHOT at offset %0d of a %0d-cycle stall from cycle %0d: STALLS %0d", at_offset, length,
             first, values[2]);
  endtask

  function automatic int next_target();
    for (int target = 0; target < TARGETS; target++)
      if (!target_reached[target]) return target;
    for (int residue = 0; residue < WINDOW; residue++)
      if (!residue_seen[residue]) return residue == 1 ? WINDOW : (residue + WINDOW - 1) % WINDOW;
    return -1;
  endfunction

  task automatic stall_snapshots();
    realtime previous;
    bit      measured;
    int      last_beat;
    int      target;
    last_beat = 0;
    foreach (stim[index])
      if (stim[index][39:36] == OP_BEAT) last_beat = index;
    @(core_edge);
    previous = $realtime;
    @(core_edge);
    core_period = $realtime - previous;
    while (first_out_cycle < 0) @(core_edge);
    repeat (64) @(core_edge);

    measured = 1'b1;
    for (int tries = 0; tries < 4 * PHASE_BINS && measured; tries++) measure_phase(measured);

    while (stall_snapshot_attempts < ATTEMPT_LIMIT && stim_index < last_beat - 1024 && errors == 0) begin
      target = next_target();
      if (target < 0) break;
      stall_attempt(target);
      stall_snapshot_attempts++;
    end
    stall_snapshots_done = 1'b1;
  endtask

  task automatic stall_snapshot_summary();
    int offsets_reached;
    int residues;
    string missing;
    offsets_reached = 0;
    residues = 0;
    missing = "";
    for (int target = 0; target < INSIDE_TARGETS; target++)
      if (target_reached[target]) offsets_reached++;
      else if (missing.len() < 200) missing = {missing, $sformatf(" %0d", target)};
    foreach (residue_seen[residue]) residues += int'(residue_seen[residue]);
    $display("STALL SNAPSHOTS: %0d snapshots in %0d stalls of up to %0d cycles, %0d phase snapshots, %0d attempts",
             stall_snapshots_taken, held_stalls, longest_stall, phase_snapshots, stall_snapshot_attempts);
    $display("STALL SNAPSHOTS: offsets %0d of %0d, STALLS low bytes %0d of %0d, stall end on a carry %0d and after it %0d, %0d mismatches, %0d off the aimed cycle",
             offsets_reached, INSIDE_TARGETS, residues, WINDOW, target_reached[END_LAST], target_reached[END_AFTER],
             stall_snapshot_mismatches, aim_differences);
    if (stall_snapshot_mismatches != 0)
      $display("STALL SNAPSHOT FAIL: %0d of %0d snapshots fit no core cycle", stall_snapshot_mismatches,
               stall_snapshots_taken + phase_snapshots);
    else if (!stall_snapshots_done)
      $display("STALL SNAPSHOT FAIL: the run ended before the snapshots were done");
    else if (offsets_reached != INSIDE_TARGETS || residues != WINDOW || !target_reached[END_LAST]
             || !target_reached[END_AFTER])
      $display("STALL SNAPSHOT FAIL: targets left out, offsets%0s", missing);
    else
      $display("STALL SNAPSHOT PASS: %0d snapshots, every offset and STALLS low byte reached", stall_snapshots_taken);
    if (stall_snapshot_mismatches == 0 && (!stall_snapshots_done || offsets_reached != INSIDE_TARGETS || residues != WINDOW
        || !target_reached[END_LAST] || !target_reached[END_AFTER]))
      fail("stall snapshot targets left out");
  endtask
"""


def check(log_path):
    try:
        text = open(log_path).read()
    except OSError:
        print(f"STALL SNAPSHOT CHECK FAIL: no log at {log_path}")
        sys.exit(1)

    failed = False
    for line in re.findall(r"^STALL SNAPSHOTS: .*$", text, re.M):
        print(line)
    problems = re.findall(r"^STALL SNAPSHOT (?:MISMATCH|FAIL).*$", text, re.M)
    problems += re.findall(r"^(?:ERROR |.*\berror:).*$", text, re.M)[:8]
    for line in problems:
        print(line)
    if problems:
        failed = True
    verdict = re.search(r"^STALL SNAPSHOT PASS: .*$", text, re.M)
    if verdict:
        print(verdict.group(0))
    elif not re.search(r"^STALL SNAPSHOT FAIL: ", text, re.M):
        print("STALL SNAPSHOT CHECK FAIL: the run gave no verdict")
        failed = True
    # The netlist run closes with the simulator's count of the cell models' warnings.
    lines = [line for line in text.rstrip().splitlines() if "warning:" not in line]
    if not lines or lines[-1] != "BENCH PASS":
        print("STALL SNAPSHOT CHECK FAIL: the bench did not end with BENCH PASS")
        failed = True
    print("STALL SNAPSHOT CHECK FAIL" if failed else "STALL SNAPSHOT CHECK PASS")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "make":
        make(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 3 and sys.argv[1] == "check":
        check(sys.argv[2])
    else:
        sys.exit("usage: stall_snapshot_bench.py make SOURCE TARGET | check LOG")
