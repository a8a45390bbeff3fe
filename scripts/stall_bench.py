import re
import sys


def make(source, target):
    text = open(source).read()

    def replace(old, new):
        nonlocal text
        if text.count(old) != 1:
            sys.exit(f"stall_bench: {old.strip()!r} found {text.count(old)} times, expected once")
        text = text.replace(old, new)

    replace("    input m_axis_tready, rst_n, s_axis_tvalid;\n  endclocking\n",
            "    input m_axis_tready, rst_n, s_axis_tvalid;\n"
            "    input design_stall = dut.u_output.stall_copy_local;   // sampled like the ports\n"
            "  endclocking\n")
    replace("  int guessed_cycle = 0;\n",
            "  int guessed_cycle = 0;\n"
            "  logic design_stall [CYCLE_DEPTH];\n"
            "  bit   mark_read [CYCLE_DEPTH];\n")
    replace("    stall_prefix[index] = stall_prefix[index - 1] + int'(stalled);\n",
            "    stall_prefix[index] = stall_prefix[index - 1] + int'(stalled);\n"
            "    design_stall[index] = core_edge.design_stall;\n"
            "    mark_read[index] = readable;\n")
    replace("  // MAIN\n  task automatic finish_run();\n    settle_latencies();\n",
            COMPARE + "\n  // MAIN\n  task automatic finish_run();\n    settle_latencies();\n"
            "    compare_stall_marks();\n")
    open(target, "w").write(text)


COMPARE = """\
  // STALL MARK AGAINST THE STALL REGISTER
  // The marks are compared once the run has ended, because a guessed cycle is settled only some cycles later.
  // Cycles that the bench does not read (no beat offered, reset, pad, flush or unmeasured) are left out, and so
  // is a guess that the run ended before settling.
  task automatic compare_stall_marks();
    int  last;
    int  compared;
    int  stalled;
    int  left_out;
    bit  mark;
    last = cycle < CYCLE_DEPTH ? int'(cycle) : CYCLE_DEPTH - 1;
    compared = 0;
    stalled = 0;
    left_out = 0;
    for (int at = 1; at <= last; at++) begin
      if (!mark_read[at] || unread_prefix[at] != unread_prefix[at - 1]
          || (odd_pixel == PIXEL_GUESSED && at == guessed_cycle)) begin
        left_out += int'(design_stall[at] === 1'b1);
        continue;
      end
      mark = stall_prefix[at] != stall_prefix[at - 1];
      if (design_stall[at] !== mark) begin
        $display("STALL MARK FAIL: cycle %0d marked %0s, stall register %b, after %0d cycles that agreed",
                 at, mark ? "stalled" : "unstalled", design_stall[at], compared);
        fail($sformatf("stall mark of cycle %0d differs from the stall register", at));
        return;
      end
      compared++;
      stalled += int'(mark);
    end
    $display("STALL MARK %0s: %0d cycles compared, %0d stalled", compared > 0 ? "PASS" : "FAIL",
             compared, stalled);
    $display("STALL MARK left out: %0d stalled cycles that the bench does not read", left_out);
    if (compared == 0) fail("no stall mark compared");
  endtask
"""


def check(logs):
    failed = False
    for path in logs:
        run = re.sub(r"\.log$", "", path.rsplit("/", 1)[-1])
        try:
            text = open(path).read()
        except OSError:
            print(f"STALL MARK FAIL: {run}: no log at {path}")
            failed = True
            continue
        result = re.search(r"^STALL MARK PASS: (\d+) cycles compared, (\d+) stalled$", text, re.M)
        difference = re.search(r"^STALL MARK FAIL.*$", text, re.M)
        if difference:
            print(f"{run}: {difference.group(0)}")
            failed = True
        elif not result:
            print(f"STALL MARK FAIL: {run}: the run ended before the comparison")
            failed = True
        elif int(result.group(2)) == 0:
            print(f"STALL MARK FAIL: {run}: {result.group(1)} cycles compared, none stalled")
            failed = True
        else:
            left_out = re.search(r"^STALL MARK left out: (\d+)", text, re.M)
            print(f"{run}: {result.group(0)}"
                  + (f" ({left_out.group(1)} stalled cycles not read by the bench)" if left_out else ""))
        if not re.search(r"^BENCH PASS$", text, re.M):
            print(f"STALL MARK FAIL: {run}: the bench run failed")
            failed = True
    print("STALL MARK CHECK FAIL" if failed else "STALL MARK CHECK PASS")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "make":
        make(sys.argv[2], sys.argv[3])
    elif len(sys.argv) > 2 and sys.argv[1] == "check":
        check(sys.argv[2:])
    else:
        sys.exit("usage: stall_bench.py make SOURCE TARGET | check LOG...")
