import argparse
import csv
import hashlib
import json
import re
import subprocess
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

from tables import CannotRun, default_out, run

ROOT = Path(__file__).resolve().parents[2]
VERDICTS = {"caught", "hung", "equivalent", "set aside", "survived"}
COLUMNS = ["number", "draw", "verdict", "run", "change"]
NETLIST_FILES = ["models.v", "nets.v", "mutated.v"]
TRACE_FILE = "tb/traces/stibnite_cor_port_trace.sv"


# MUTANT TABLE
def read_mutants(folder):
    """{number: row} of mutants.csv, every row checked."""
    path = Path(folder) / "mutants.csv"
    if not path.is_file():
        raise CannotRun(f"no {path}")
    with path.open(newline="") as handle:
        reader = csv.DictReader(handle)
        missing = [column for column in COLUMNS if column not in (reader.fieldnames or [])]
        if missing:
            raise CannotRun(f"{path} lacks the columns {', '.join(missing)}")
        rows = list(reader)
    if not rows:
        raise CannotRun(f"{path} lists no mutant")
    mutants = {}
    for line, row in enumerate(rows, start=2):
        if None in row or any(row[column] is None for column in COLUMNS):
            raise CannotRun(f"{path} line {line} does not have {len(COLUMNS)} fields")
        if not row["number"].isdigit():
            raise CannotRun(f"{path} line {line}: mutant number '{row['number']}' is not a number")
        if row["verdict"] not in VERDICTS:
            raise CannotRun(f"{path} line {line}: unknown verdict '{row['verdict']}'")
        number = int(row["number"])
        if number in mutants:
            raise CannotRun(f"{path} line {line}: mutant {number} is listed twice")
        mutants[number] = row
    return mutants


def survivors(mutants):
    return sorted(number for number, row in mutants.items() if row["verdict"] == "survived")


# MUTANT SELECTION
def selector(netlist):
    """The plusarg that turns a mutant on, and the number that leaves every mutant off."""
    path = Path(netlist)
    if not path.is_file():
        raise CannotRun(f"no {path}")
    text = path.read_text(errors="replace")
    found = re.search(r'\$value\$plusargs\("(\w+)=%d",\s*(\w+)\)\)\s*\2\s*=\s*(\d+)\s*;', text)
    if not found:
        raise CannotRun(f"{path} has no mutant selector with a default")
    return found.group(1), int(found.group(3))


# BENCH
def bench_settings(design_path):
    path = Path(design_path)
    if not path.is_file():
        raise CannotRun(f"no {path}")
    design = json.loads(path.read_text())
    bench = design.get("bench") or {}
    for key in ("top", "files", "plusargs"):
        if not bench.get(key):
            raise CannotRun(f"{path} gives no bench {key}")
    clocks = design.get("clocks") or []
    if not clocks or not clocks[0].get("period_ns"):
        raise CannotRun(f"{path} gives no period for its first clock")
    runs = {}
    for plusargs in bench["plusargs"]:
        words = plusargs.split()
        runs[",".join(word.lstrip("+") for word in words)] = words
    return bench, runs, clocks[0]["period_ns"]


def build(work, bench, sources, jobs):
    """Builds the bench around the mutated netlist, unless an identical build is already there."""
    objects = work / "obj"
    program = objects / "bench"
    verilate = ["verilator", "--cc", "--exe", "--main", "--timing", "--timescale", bench.get("timescale", "1ns/1ps"),
                "-Wno-fatal", "-Wno-lint", "-Wno-style", "-Wno-UNOPTFLAT", "-Wno-MODDUP", "-Wno-TIMESCALEMOD",
                "-Wno-ZERODLY", "--x-initial", "unique", "--x-assign", "unique",
                "--top-module", bench["top"], "--prefix", "Vbench", "-o", "bench", "--Mdir", str(objects),
                "--output-groups", str(jobs), "--output-split-cfuncs", "1000", *map(str, sources)]
    # The flat netlist turns into about 25 MB of C++, which -O1 compiles in minutes.
    compile_ = ["make", "-s", "-C", str(objects), "-f", "Vbench.mk", f"-j{jobs}", "OPT_FAST=-O1", "OPT_GLOBAL=-O1"]
    digest = hashlib.sha256(" ".join(verilate + compile_).encode())
    for source in sources:
        digest.update(Path(source).read_bytes())
    stamp = work / "build.stamp"
    if program.is_file() and stamp.is_file() and stamp.read_text() == digest.hexdigest():
        return program, "reused"
    work.mkdir(parents=True, exist_ok=True)
    stamp.unlink(missing_ok=True)
    started = time.monotonic()
    for name, command in (("verilate", verilate), ("compile", compile_)):
        log = work / f"{name}.log"
        with log.open("w") as stream:
            stream.write(" ".join(command) + "\n")
            stream.flush()
            status = subprocess.run(command, cwd=ROOT, stdout=stream, stderr=subprocess.STDOUT).returncode
        if status != 0:
            raise CannotRun(f"the bench did not build ({name} exited {status}, see {log})")
    if not program.is_file():
        raise CannotRun(f"the build left no {program}")
    stamp.write_text(digest.hexdigest())
    return program, f"built in {time.monotonic() - started:.0f} s"


# RUNS
class Outcome:
    def __init__(self, passed, reason, traces):
        self.passed = passed
        self.reason = reason
        self.traces = traces


def simulate(program, arguments, log, seconds):
    try:
        result = subprocess.run([str(program), *arguments], cwd=ROOT, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, errors="replace", timeout=seconds)
        output = result.stdout
        status = result.returncode
    except subprocess.TimeoutExpired as stopped:
        # The output of a stopped run comes back as bytes, whatever text= asked for.
        output = stopped.stdout or b""
        output = output.decode(errors="replace") if isinstance(output, bytes) else output
        log.write_text(" ".join([str(program), *arguments]) + "\n" + output)
        return Outcome(False, f"stopped after {seconds} s", [])
    log.write_text(" ".join([str(program), *arguments]) + "\n" + output)
    lines = output.splitlines()
    traces = [line.split()[1:] for line in lines if line.startswith("TRACE ")]
    own = [line for line in lines if line.strip() and not line.startswith(("- ", "TRACE ", "FIGURE "))]
    failures = [line.strip() for line in lines if "BENCH FAIL" in line or line.startswith("%Error")]
    if failures:
        return Outcome(False, failures[0][:100], traces)
    if status != 0:
        return Outcome(False, f"exited {status}", traces)
    if not own or own[-1].strip() != "BENCH PASS":
        return Outcome(False, "no BENCH PASS at the end", traces)
    if not traces or traces[-1][0] != "final":
        return Outcome(False, "no final trace line", traces)
    return Outcome(True, "", traces)


def first_difference(traces, reference):
    """Where a passing run's trace first departs from the reference's."""
    for mine, theirs in zip(traces, reference):
        if mine != theirs:
            if mine[0] == "edge" and theirs[0] == "edge" and mine[1] == theirs[1]:
                return f"differs by core edge {mine[1]}"
            return "differs at the end" if mine[0] == "final" or theirs[0] == "final" else "differs"
    if len(traces) != len(reference):
        return f"differs in length ({len(traces)} against {len(reference)} trace lines)"
    return None


# CHECK
def body(arguments):
    def check(report):
        folder = Path(arguments.mutants).resolve()
        if not folder.is_dir():
            raise CannotRun(f"no mutants folder {folder}")
        mutants = read_mutants(folder)
        kept = survivors(mutants)
        for number in arguments.also:
            if number not in mutants:
                raise CannotRun(f"mutant {number} is not in {folder / 'mutants.csv'}")
        chosen = kept + [number for number in arguments.also if number not in kept]
        for name in NETLIST_FILES:
            if not (folder / name).is_file():
                raise CannotRun(f"no {folder / name}")
        plusarg, off = selector(folder / "mutated.v")
        beyond = [number for number in chosen if number >= off]
        if beyond:
            raise CannotRun(f"mutants {beyond} are beyond the netlist's {off} mutants")
        bench, runs, period = bench_settings(arguments.design)
        if arguments.runs:
            unknown = [name for name in arguments.runs if name not in runs]
            if unknown:
                raise CannotRun(f"the bench has no run {', '.join(unknown)}")
            runs = {name: runs[name] for name in arguments.runs}
        if arguments.seeds < 1 or not runs:
            raise CannotRun("no seed or no run to simulate")
        seeds = list(range(1, arguments.seeds + 1))

        report.line(f"mutants: {folder}")
        report.line(f"survivors in mutants.csv: {', '.join(map(str, kept)) or 'none'}")
        if arguments.also:
            report.line(f"also run: {', '.join(map(str, arguments.also))}")
        if not chosen:
            return "no survivor to compare"

        sources = [folder / name for name in NETLIST_FILES] + [Path(name) for name in bench["files"]]
        sources.append(Path(arguments.trace))
        missing = [str(source) for source in sources if not (ROOT / source).is_file()]
        if missing:
            raise CannotRun(f"no {', '.join(missing)}")
        work = Path(arguments.work)
        program, how = build(work, bench, [ROOT / source for source in sources], arguments.jobs)
        report.line(f"bench: {bench['top']} on {folder / 'mutated.v'}, {how}; mutant off at {plusarg}={off}")
        report.line(f"runs: {', '.join(runs)}; seeds {', '.join(map(str, seeds))} "
                    "(+verilator+seed, with random initial values)")

        # Every run of every design, the unmutated one included, shares the pool.
        logs = work / "logs"
        logs.mkdir(parents=True, exist_ok=True)
        jobs = [(number, name, seed) for number in [off] + chosen for name in runs for seed in seeds]

        def one(job):
            number, name, seed = job
            arguments_ = [f"+verilator+seed+{seed}", "+verilator+rand+reset+2", *runs[name],
                          f"+period_ns={period}", f"+{plusarg}={number}"]
            label = "none" if number == off else str(number)
            log = logs / f"{label}_{name.replace('=', '_').replace(',', '_')}_{seed}.log"
            return job, simulate(program, arguments_, log, arguments.run_seconds)

        started = time.monotonic()
        with ThreadPoolExecutor(arguments.jobs) as pool:
            outcomes = {job: outcome for job, outcome in pool.map(one, jobs)}
        report.line(f"{len(jobs)} runs in {time.monotonic() - started:.0f} s, logs in {logs}")
        report.line()

        # Without a passing reference there is nothing to compare against.
        for name in runs:
            for seed in seeds:
                reference = outcomes[(off, name, seed)]
                if not reference.passed:
                    report.problem(f"unmutated design, {name} seed {seed}: {reference.reason}")

        equal = 0
        for number in chosen:
            row = mutants[number]
            report.line(f"mutant {number} ({row['draw']} draw, {row['verdict']}): {row['change']}")
            table = []
            for name in runs:
                cells = []
                for seed in seeds:
                    outcome = outcomes[(number, name, seed)]
                    reference = outcomes[(off, name, seed)]
                    if not outcome.passed:
                        cell = f"run failed: {outcome.reason}"
                    elif not reference.passed:
                        cell = "no reference"
                    else:
                        cell = first_difference(outcome.traces, reference.traces) or "equal"
                    if cell == "equal":
                        equal += 1
                    else:
                        report.problem(f"mutant {number}, {name} seed {seed}: {cell}")
                    cells.append(cell)
                table.append([name, *cells])
            report.table(["run", *[f"seed {seed}" for seed in seeds]], table)
            report.line()
        total = len(chosen) * len(runs) * len(seeds)
        return (f"{equal} of {total} traces of mutants {', '.join(map(str, chosen))} equal the unmutated "
                f"design's over {len(runs)} runs and {len(seeds)} seeds")
    return check


def main():
    parser = argparse.ArgumentParser(description="Top port traces of the surviving mutants against the unmutated design.")
    parser.add_argument("--mutants", default="build/signoff/stibnite_cor/mutants")
    parser.add_argument("--design", default="designs/stibnite_cor.json")
    parser.add_argument("--trace", default=TRACE_FILE)
    parser.add_argument("--work", default="build/mutant_traces")
    parser.add_argument("--seeds", type=int, default=3)
    parser.add_argument("--runs", nargs="*", help="run names such as test=gps; default every run of the bench")
    parser.add_argument("--also", type=int, action="append", default=[], help="a further mutant to compare")
    parser.add_argument("--jobs", type=int, default=3)
    parser.add_argument("--run-seconds", type=int, default=300)
    parser.add_argument("--report", default=default_out("mutant_traces"))
    arguments = parser.parse_args()
    run("mutant_traces", arguments.report, body(arguments))


if __name__ == "__main__":
    main()
