"""Writes a copy of the release 1.3 bench whose core SATURATED counter starts from a preload.

Sign-off's bench may not reach inside the design, so the wrap at 2^32 runs in this copy only: with
+preload=HEX the counter is forced to HEX for a moment after the first falling clock edge, and every
count that the bench expects is offset by it, modulo 2^32. The run passes as the plain bench does
(BENCH PASS), and check mode then asks for a snapshot that the wrap has carried below the preload.
"""
import re
import sys


def make(source, target):
    text = open(source).read()

    def replace(old, new):
        nonlocal text
        if text.count(old) != 1:
            sys.exit(f"wrap_bench: {old.strip()!r} found {text.count(old)} times, expected once")
        text = text.replace(old, new)

    replace("  longint      count_base = 0;\n",
            "  longint      count_base = 0;\n  logic [31:0] preload = '0;\n  logic [31:0] count_offset = '0;\n")
    replace("        if (sum_saturated == saturated) matched = 1'b1;",
            "        if (32'(sum_saturated) + count_offset == saturated) matched = 1'b1;")
    replace("    out_saturated = 0;\n    count_base = cycle;\n",
            "    out_saturated = 0;\n    count_base = cycle;\n    count_offset = '0;\n")
    replace("    if (test == \"registers\") register_checks();\n",
            "    if ($value$plusargs(\"preload=%h\", preload)) begin\n"
            "      @(negedge clk);\n"
            "      force dut.u_config.saturated = preload;\n"
            "      #0.1;\n"
            "      release dut.u_config.saturated;\n"
            "      count_offset = preload;\n"
            "      #0.2;\n"
            "      $display(\"WRAP preload %h, core counter %h\", preload, dut.u_config.saturated);\n"
            "    end\n"
            "    if (test == \"registers\") register_checks();\n")
    replace("    match_snapshot(where, requested, settled, pixels, detections, stalls, saturated);\n",
            "    match_snapshot(where, requested, settled, pixels, detections, stalls, saturated);\n"
            "    $display(\"WRAP snapshot %h\", saturated);\n")
    open(target, "w").write(text)


def check(log_path, preload):
    text = open(log_path).read()
    loaded = re.findall(r"^WRAP preload ([0-9a-f]+), core counter ([0-9a-f]+)", text, re.M)
    snapshots = [int(value, 16) for value in re.findall(r"^WRAP snapshot ([0-9a-fx]+)$", text, re.M)]
    if not loaded or int(loaded[0][1], 16) != preload:
        sys.exit("WRAP FAIL: the counter did not take the preload")
    if not snapshots:
        sys.exit("WRAP FAIL: no snapshot in the log")
    if "\nBENCH PASS" not in text:
        sys.exit("WRAP FAIL: the bench run failed")
    wrapped = [value for value in snapshots if value < preload]
    if not wrapped:
        sys.exit(f"WRAP FAIL: no snapshot below the preload {preload:08x}, so the count never wrapped")
    print(f"WRAP PASS: preload {preload:08x}, {len(snapshots)} snapshots, first after the wrap {wrapped[0]:08x}")


if __name__ == "__main__":
    if sys.argv[1] == "make":
        make(sys.argv[2], sys.argv[3])
    elif sys.argv[1] == "check":
        check(sys.argv[2], int(sys.argv[3], 16))
    else:
        sys.exit("usage: wrap_bench.py make SOURCE TARGET | check LOG PRELOAD")
