import random
import re
import sys
from pathlib import Path

# Record of the decode cases alone: the beats that follow it are aimed at a flush request or at an output hold.
# Bits 7:0 hold a signed cycle offset, and bits 15:8 the number of aimed beats or of held cycles.
AIM = 12

# Flush trials: the offset of the cycle in which the request reaches the core from the transfer cycle of the last
# aimed beat, and the number of aimed beats, offered back to back.
FLUSH_TRIALS = [(1, 1), (0, 1), (-1, 1), (2, 1), (-2, 1), (3, 1), (0, 2), (1, 2), (-1, 2), (-2, 2),
                (1, 1), (0, 1), (0, 2), (1, 2)]
WITHHELD_LIMIT = 2

# Flush meets trials: a mid-line frame start in place of beat c of row 20, and the cycle, counted from its transfer,
# in which the flush request reaches the core, from the transfer cycle to that of the last pad beat (256 - c).
# Frame starts near the line's end give every cycle of their wait; one far from it gives its ends and two between.
MEET_TRIALS = ([(250, k) for k in range(7)] + [(255, 0), (255, 1)]
               + [(100, k) for k in (0, 1, 2, 13, 78, 155, 156)] + [(64, 0), (64, 192)])
MEET_CALIBRATE = 1 << 16

# Output holds around a mid-line frame start: the first cycle of m_axis_tready low, counted from the cycle in which
# the frame start is offered, and the number of cycles it stays low.
HOLDS = [(offset, length) for offset in (-2, -1, 0, 1, 2) for length in (1, 2, 3, 5, 8)]

# Flush written while the output stalls the block: the beats of row 20 sent (256 for a whole line), the cycle after
# the last beat's transfer in which m_axis_tready falls (2 to 15), the clk cycles that the stall goes on after the
# six hclk cycles that follow the write, and the hclk phase of the write.
STALL_TRIALS = [(256, 3, 50, 0), (100, 15, 150, 1), (256, 9, 97, 2), (100, 2, 50, 3), (256, 15, 150, 4),
                (100, 6, 123, 0)]

# Flush requested again while a flush runs whose own request a fabric reset cleared: the clk cycles into the flush
# at which ahb_hresetn falls (on the next hclk edge of the phase) and the hclk phase. Each setting runs twice, with
# ENABLE alone written after the reset and then with ENABLE and FLUSH.
TWICE_TRIALS = [(300, 0), (2280, 2), (1100, 4), (1750, 1)]

# Fabric resets in a cycle with hreadyout low: the transfer (0 a word write in its wait state, 1 a byte read in the
# first cycle of its ERROR response), the fall of ahb_hresetn in tenths of a ns after the hclk edge that starts the
# cycle, and the first transfer after the release (0 a write, 1 a read).
RESET_TRIALS = [(kind, fall, (kind + index) % 2) for kind in (0, 1) for index, fall in enumerate((2, 6, 10, 14, 18))]


def aim(run, offset, count):
    run.op(AIM, (offset & 0xFF) | (count << 8))


def bright_beat(run, line, beat):
    line[2 * beat] = run.bright_pixel()
    line[2 * beat + 1] = run.bright_pixel()


# Every trial is a frame of 20 rows and a partial row 20, so row 10 is interior and its ring holds the aimed
# beats. With withheld = N the last N aimed beats come after the flush, where they are discarded.
def flush_decode(cases, withheld):
    run = cases.Scenario("flush_decode", 21)
    beats = random.Random(22)
    config = run.config(run.detector(5, 250))
    run.commit(config, together=True)
    for offset, count in FLUSH_TRIALS:
        image = run.speckle(21, 400, targets=10)
        run.frame(image[:20])
        first = beats.randrange(64, 224)
        line = image[20]
        for beat in range(first, first + count):
            bright_beat(run, line, beat)
        taken = count - min(withheld, count)
        run.line(line, stop=first)
        aim(run, offset, count)
        run.line(line, start=first, stop=first + taken)
        run.flush()
        run.line(line, start=first + taken, stop=first + count)
    run.check_status()
    return run


# Each mid-line frame start ends row 20 of a frame, so the pad reaches row 10 of that frame, and it enters as
# row 0 of the next frame of 21 rows, whose row 10 sees its pixels.
def frame_stall(cases):
    run = cases.Scenario("frame_stall", 23)
    beats = random.Random(24)
    config = run.config(run.detector(7, 200))
    run.commit(config, together=True)
    image = run.speckle(21, 400, targets=10)
    run.frame(image[:20])
    for offset, length in HOLDS:
        run.line(image[20], stop=beats.randrange(64, 224))
        image = run.speckle(21, 400, targets=10)
        bright_beat(run, image[0], 0)
        aim(run, offset, length)
        run.frame(image[:20])
    run.line(image[20])
    run.flush()
    run.check_status()
    return run


# A flush request that reaches the core while a mid-line frame start waits for its pad: the pad completes the line,
# the ten flush lines follow, and the held beat then enters as the new frame start (Requests that meet). In the
# model that is the partial line, a flush and the next frame, with FRAME_ERROR set by the mid-line start. Two
# plain flushes, first and last, measure how many cycles after the FLUSH write a request reaches the core.
def flush_meet(cases):
    run = cases.Scenario("flush_meet", 25)
    config = run.config(run.detector(5, 250))
    run.commit(config, together=True)
    image = run.speckle(21, 400, targets=10)
    run.frame(image)
    run.op(AIM, MEET_CALIBRATE)
    run.flush()
    image = run.speckle(21, 400, targets=10)
    run.frame(image[:20])
    for column, offset in MEET_TRIALS:
        if not 0 <= offset <= cases.LINE_BEATS - column:
            sys.exit(f"decode_cases: request offset {offset} is outside the wait of a frame start at beat {column}")
        run.line(image[20], stop=column)
        run.op(AIM, offset)
        run.model.status |= cases.STATUS_FRAME_ERROR
        run.flush()
        image = run.speckle(21, 400, targets=10)
        bright_beat(run, image[0], 0)
        run.frame(image[:20])
    run.line(image[20])
    run.op(AIM, MEET_CALIBRATE)
    run.flush()
    run.check_status()
    return run


# Each trial ends with the next frame's first beat after the flush, so it waits through the flush.
def flush_stall(cases):
    run = cases.Scenario("flush_stall", 27)
    config = run.config(run.detector(5, 250))
    run.commit(config, together=True)
    for sent, fall, wait, phase in STALL_TRIALS:
        image = run.speckle(21, 400, targets=10)
        run.frame(image[:20])
        run.line(image[20], stop=sent)
        run.op(AIM, fall | (wait << 8) | (phase << 16))
        run.flush()
    image = run.speckle(21, 400, targets=10)
    run.frame(image)
    run.flush()
    run.check_status()
    return run


# The configuration was applied at the first frame start, so the fabric resets leave it in place. In the model the
# second request is a flush of no frame, which emits nothing.
def flush_twice(cases):
    run = cases.Scenario("flush_twice", 29)
    config = run.config(run.detector(5, 250))
    run.commit(config, together=True)
    for offset, phase in TWICE_TRIALS:
        for again in (0, 1):
            image = run.speckle(21, 400, targets=10)
            run.frame(image)
            run.op(AIM, offset | (phase << 16) | (again << 20))
            run.flush(fabric_reset=True)
    image = run.speckle(21, 400, targets=10)
    run.frame(image)
    run.flush()
    run.check_status()
    return run


# The resets fall in gaps of one frame's stream. ENABLE is set again after each, and the stream resumes where it
# stopped.
def bus_reset_ready(cases):
    run = cases.Scenario("bus_reset_ready", 31)
    config = run.config(run.detector(5, 250))
    run.commit(config, together=True)
    image = run.speckle(21, 400, targets=10)
    for row, pixels in enumerate(image):
        trial = (row - 1) // 2
        if row % 2 == 0 or trial >= len(RESET_TRIALS):
            run.line(pixels, first=row == 0)
            continue
        kind, fall, first = RESET_TRIALS[trial]
        stop = 40 + 17 * trial
        run.line(pixels, stop=stop)
        run.op(AIM, kind | (fall << 8) | (first << 16))
        run.model.fabric_reset()
        run.line(pixels, start=stop)
    run.flush()
    run.check_status()
    return run


RUNS = ("flush_decode", "frame_stall", "flush_meet", "flush_stall", "flush_twice", "bus_reset_ready")


def write_cases(model_dir, out_dir):
    sys.path.insert(0, str(Path(model_dir).resolve()))
    import make_cases

    out = Path(out_dir)
    out.mkdir(parents=True, exist_ok=True)
    written = {}
    written.update(frame_stall(make_cases).files())
    written.update(flush_meet(make_cases).files())
    written.update(flush_stall(make_cases).files())
    written.update(flush_twice(make_cases).files())
    written.update(bus_reset_ready(make_cases).files())
    written.update(flush_decode(make_cases, 0).files())
    base = written["flush_decode.exp"].splitlines()
    for withheld in range(1, WITHHELD_LIMIT + 1):
        text = flush_decode(make_cases, withheld).files()["flush_decode.exp"]
        lines = text.splitlines()
        if len(lines) != len(base):
            sys.exit(f"decode_cases: {withheld} withheld beats give {len(lines)} expected records, not {len(base)}")
        changed = sum(1 for old, new in zip(base, lines) if old != new)
        written[f"flush_decode_withheld_{withheld}.exp"] = text
        print(f"flush_decode: {changed} expected records change with {withheld} aimed beats withheld")
    for name, text in written.items():
        (out / name).write_text(text.replace("model/make_cases.py", "scripts/decode_cases.py", 1))
    for name in RUNS:
        records = written[f"{name}.stim"].count("\n") - 1
        expected = written[f"{name}.exp"].count("\n") - 1
        print(f"{name}: {records} stimulus records, {expected} expected records")


def check(log_path, name):
    label = name.replace("_", " ").upper()
    try:
        text = open(log_path).read()
    except OSError:
        print(f"{label} CHECK FAIL: no log at {log_path}")
        sys.exit(1)

    failed = False
    for line in re.findall(rf"^{label}: .*$", text, re.M):
        print(line)
    problems = re.findall(rf"^{label} FAIL.*$", text, re.M)
    problems += re.findall(r"^(?:ERROR |.*\berror:).*$", text, re.M)[:12]
    for line in problems:
        print(line)
    if problems:
        failed = True
    verdict = re.search(rf"^{label} PASS.*$", text, re.M)
    if verdict:
        print(verdict.group(0))
    elif not re.search(rf"^{label} FAIL", text, re.M):
        print(f"{label} CHECK FAIL: the run gave no verdict")
        failed = True
    exit_line = re.findall(r"^simulator exit (\d+)$", text, re.M)
    if exit_line != ["0"]:
        print(f"{label} CHECK FAIL: simulator exit {exit_line[-1] if exit_line else 'not recorded'}")
        failed = True
    print(f"{label} CHECK FAIL" if failed else f"{label} CHECK PASS")
    if failed:
        sys.exit(1)


if __name__ == "__main__":
    if len(sys.argv) == 4 and sys.argv[1] == "cases":
        write_cases(sys.argv[2], sys.argv[3])
    elif len(sys.argv) == 4 and sys.argv[1] == "check":
        check(sys.argv[2], sys.argv[3])
    else:
        sys.exit("usage: decode_cases.py cases MODEL_DIR OUT_DIR | check LOG NAME")
