import json
import re
import sys
from pathlib import Path


def run_name(plusargs):
    return ",".join(word.lstrip("+") for word in plusargs.split())


def file_name(name):
    name = re.sub(r"^test=", "", name)
    return re.sub(r"[^A-Za-z0-9_.-]", "_", name)


def write(design_path, folder):
    design = json.load(open(design_path))
    bench = design["bench"]
    folder = Path(folder)
    folder.mkdir(parents=True, exist_ok=True)

    # Sources, memory models and bench
    files = design["files"] + [f"sim/{macro}.sv" for macro in design["macros"]] + bench["files"]
    for path in files:
        if not Path(path).is_file():
            sys.exit(f"bench_runs: {path} named in {design_path} does not exist")
    (folder / "files.f").write_text("".join(f"{path}\n" for path in files))
    (folder / "top.txt").write_text(bench["top"] + "\n")

    # Runs as sign-off names them, with the first clock's period added last
    plusargs = bench["plusargs"]
    if isinstance(plusargs, list):
        runs = {run_name(words): words for words in plusargs}
    else:
        runs = dict(plusargs)
    period = design["clocks"][0]["period_ns"]
    lines = []
    for name, words in runs.items():
        if period is not None:
            words = f"{words} +period_ns={period}"
        lines.append(f"{file_name(name)}\t{name}\t{words}\n")
    if len({line.split()[0] for line in lines}) != len(lines):
        sys.exit(f"bench_runs: two runs of {design_path} share a log name")
    (folder / "runs.txt").write_text("".join(lines))
    print(f"{design_path}: {len(lines)} runs")


if __name__ == "__main__":
    if len(sys.argv) != 3:
        sys.exit("usage: bench_runs.py DESIGN_JSON FOLDER")
    write(sys.argv[1], sys.argv[2])
