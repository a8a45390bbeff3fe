import re
import sys
from pathlib import Path

# Record of a directed step. Bits 3:0 name the step and bits 31:16 give its cycle count. The step takes the FLUSH
# record and the frame start that follow it.
STEP = 12
STALLED_FLUSH = 1
RERUN_FLUSH = 2

# Stalled flushes: whether the last line of the take before is cut at beat 100, and the clk cycles that pass
# after the six hclk cycles that follow the FLUSH write, with the output still stalled.
STALLED_TRIALS = [(False, 50), (True, 150), (False, 150), (True, 50), (False, 97), (True, 123)]
SHORT_LINE = 100

# Flushes cut by a fabric reset: clk cycles from the end of the FLUSH write to the fall of ahb_hresetn.
RERUN_TRIALS = [300, 2300, 1200]

IDLE_TRIALS = 8
TAIL_TRIALS = 24
STRAY_BEATS = 24

RUNS = ("flush_stall", "flush_rerun", "idle_ready")


def step(run, kind, cycles):
    run.op(STEP, kind | (cycles << 16))


# Each trial ends a take of 21 rows, whole or with its last line cut, so the take has interior rows and the flush
# pads the cut line. The next take starts with the frame start that waits through the stall and the flush.
def flush_stall(cases):
    run = cases.Scenario("flush_stall", 31)
    config = run.config(run.detector(5, 250))
    run.commit(config, together=True)

    # The status is read once the first line of a take is in, so that the take's last beat comes right before the
    # next step.
    def take(short):
        image = run.speckle(21, 400, targets=12)
        run.frame(image[:1])
        run.check_status()
        run.frame(image[1:20], first=False)
        run.line(image[20], stop=SHORT_LINE if short else cases.LINE_BEATS)

    take(STALLED_TRIALS[0][0])
    for number, (_, cycles) in enumerate(STALLED_TRIALS):
        step(run, STALLED_FLUSH, cycles)
        run.flush()
        take(number + 1 < len(STALLED_TRIALS) and STALLED_TRIALS[number + 1][0])
    run.flush()
    run.check_status()
    return run


# The host commits again after the fabric reset, in the CTRL write that requests the flush again, so each take
# after a trial runs with the configuration written during the take before.
def flush_rerun(cases):
    run = cases.Scenario("flush_rerun", 32)
    detectors = [run.detector(5, 250), run.detector(9, 150, 2.0, 6.0), run.detector(3, 300, 1.2, 4.0),
                 run.detector(11, 100, 1.0, 8.0)]
    config = run.config(detectors[0])
    run.commit(config, together=True)
    image = run.speckle(21, 400, targets=12)
    run.frame(image[:3])
    for number, cycles in enumerate(RERUN_TRIALS):
        config = run.config(detectors[number + 1])
        run.frame(image[3:], first=False)
        step(run, RERUN_FLUSH, cycles)
        run.flush()
        run.model.fabric_reset()
        run.model.commit(config)
        image = run.speckle(21, 400, targets=12)
        run.frame(image[:3])
    run.frame(image[3:], first=False)
    run.flush()
    run.check_status()
    return run


# Beats before the first frame start of a take are taken and discarded. The gaps and the backpressure of this run
# are the bench's own, since neither changes the output. Discarded beats meet a busy output only in the tail that
# leaves after a flush, so short takes add flushes.
def idle_ready(cases):
    run = cases.Scenario("idle_ready", 33)
    config = run.config(run.detector(7, 200))
    run.commit(config, together=True)
    for rows in [21] * IDLE_TRIALS + [2] * TAIL_TRIALS:
        run.stray_beats(STRAY_BEATS)
        run.frame(run.speckle(rows, 400, targets=12 if rows > 20 else 0))
        run.flush()
    run.stray_beats(STRAY_BEATS)
    run.check_status()
    return run


def write_cases(model_dir, out_dir):
    sys.path.insert(0, str(Path(model_dir).resolve()))
    import make_cases

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    for build in (flush_stall, flush_rerun, idle_ready):
        files = build(make_cases).files()
        for name, text in files.items():
            if name.endswith(".sat"):
                continue
            (out / name).write_text(text.replace("model/make_cases.py", "scripts/x1_cases.py", 1))
        records = files[f"{build.__name__}.stim"].count("\n") - 1
        expected = files[f"{build.__name__}.exp"].count("\n") - 1
        print(f"{build.__name__}: {records} stimulus records, {expected} expected records")


# The verdict needs the bench's own PASS line, no FAIL or ERROR line, and a simulator exit of 0 written after the run.
def check(log_path, name):
    label = name.replace("_", " ").upper()
    try:
        text = open(log_path).read()
    except OSError:
        print(f"{label} CHECK FAIL: no log at {log_path}")
        sys.exit(1)

    for line in re.findall(rf"^{label}: .*$", text, re.M):
        print(line)
    problems = re.findall(rf"^{label} FAIL.*$", text, re.M)
    problems += re.findall(r"^(?:ERROR |.*\berror:|%Error|%Fatal).*$", text, re.M)[:16]
    for line in problems:
        print(line)
    verdict = re.findall(rf"^{label} PASS.*$", text, re.M)
    for line in verdict:
        print(line)
    exits = re.findall(r"^simulator exit (\d+)$", text, re.M)

    reason = ""
    if not exits:
        reason = "no simulator exit in the log"
    elif exits[-1] == "124":
        reason = "the simulator was stopped at the time limit"
    elif exits[-1] != "0":
        reason = f"simulator exit {exits[-1]}"
    elif problems:
        reason = f"{len(problems)} failure lines"
    elif len(verdict) != 1:
        reason = "the run gave no verdict"
    if reason:
        print(f"{label} CHECK FAIL: {reason}")
        sys.exit(1)
    print(f"{label} CHECK PASS")


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "cases":
        write_cases(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: x1_cases.py cases MODEL_DIR OUT_DIR | check LOG NAME")
