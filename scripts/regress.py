import argparse
import hashlib
import json
import os
import re
import shlex
import signal
import subprocess
import sys
import threading
import time
import tomllib
from concurrent.futures import ThreadPoolExecutor, as_completed
from dataclasses import dataclass
from pathlib import Path

# MATRIX
CORE_PERIODS = [0.9, 1.0, 1.05, 1.111, 1.2, 1.3, 1.4, 1.5, 1.6]
RING_DEFAULT = (10.0, 3.7)
RING_SETTINGS = [(10.0, 0.0), (10.0, 6.2), (9.3, 3.7), (12.1, 3.7)]
SEEDS = range(1, 9)
RING_SEEDS = range(1, 5)
RANDOM_SEEDS = range(1, 65)

CI_PERIOD = 1.3
CI_RANDOM_SEEDS = range(1, 9)


@dataclass
class Run:
    entry: str
    seed: int
    period: float
    ring: tuple
    verdict: str = "NOT RUN"
    failure: str = ""
    seconds: float = 0.0

    @property
    def name(self):
        ring_period, ring_phase = self.ring
        return (f"{entry_name(self.entry)},seed={self.seed},period_ns={self.period:g},"
                f"ring_period_ns={ring_period:g},ring_phase_ns={ring_phase:g}")


def entry_name(entry):
    return ",".join(word.lstrip("+") for word in entry.split())


def without_seed(entry):
    return " ".join(word for word in entry.split() if not word.startswith("+seed="))


def is_random(entry):
    return "+test=random" in entry.split()


def full_matrix(entries, nominal):
    runs = []
    for period in CORE_PERIODS:
        for entry in entries:
            for seed in SEEDS:
                runs.append(Run(entry, seed, period, RING_DEFAULT))
    for entry in entries:
        if is_random(entry):
            for seed in RANDOM_SEEDS:
                runs.append(Run(entry, seed, nominal, RING_DEFAULT))
    for ring in RING_SETTINGS:
        for entry in entries:
            for seed in RING_SEEDS:
                runs.append(Run(entry, seed, nominal, ring))
    return runs


def ci_matrix(entries, nominal):
    runs = []
    for entry in entries:
        runs.append(Run(entry, 1, CI_PERIOD, RING_DEFAULT))
    for entry in entries:
        if is_random(entry):
            for period in (nominal, CI_PERIOD):
                for seed in CI_RANDOM_SEEDS:
                    runs.append(Run(entry, seed, period, RING_DEFAULT))
    return runs


# A directed bench has few runs: each once at the nominal period and once at the CI period.
def directed_matrix(entries, nominal):
    return [Run(entry, 1, period, RING_DEFAULT) for entry in entries for period in (nominal, CI_PERIOD)]


# A bench other than the design description's: an [[extra_bench]] entry of a sign-off
# configuration, found by its top. Missing keys take the sign-off command's defaults.
def extra_bench(config, top):
    with open(config, "rb") as file:
        entries = tomllib.load(file).get("extra_bench", [])
    found = [entry for entry in entries if entry.get("top") == top]
    if len(found) != 1:
        sys.exit(f"regress: {config} has {len(found)} [[extra_bench]] entries with top {top}, expected 1")
    entry = found[0]
    return {"top": top, "files": entry["files"], "inc": entry.get("inc", []),
            "timescale": entry.get("timescale"), "plusargs": entry["plusargs"]}


def unique(runs):
    seen = set()
    kept = []
    for run in runs:
        if run.name not in seen:
            seen.add(run.name)
            kept.append(run)
    return kept


# BENCH BUILD
# The build is kept while the command and the content of every source are unchanged, so
# that a level's bench is compiled once.
def build_bench(design, arguments, out):
    bench = design["bench"]
    sources = arguments.models + design["files"] + bench["files"]
    includes = design.get("inc", []) + bench.get("inc", [])
    missing = [path for path in sources + includes if not Path(path).exists()]
    if missing:
        sys.exit(f"regress: missing sources: {' '.join(missing)}")

    out.mkdir(parents=True, exist_ok=True)
    file_list = out / "bench.f"
    file_list.write_text("".join(f"+incdir+{path}\n" for path in includes) +
                         "".join(f"{path}\n" for path in sources))

    fields = {"top": bench["top"], "timescale": bench.get("timescale") or "1ns/1ps",
              "out": str(out / "obj"), "files": str(file_list)}
    command = arguments.compile.format(threads=arguments.jobs, **fields)
    executable = Path(arguments.executable.format(**fields))

    digest = hashlib.sha256(arguments.compile.format(threads=0, **fields).encode())
    for path in sources:
        digest.update(path.encode())
        digest.update(Path(path).read_bytes())
    stamp = out / "bench.sha256"
    if executable.exists() and stamp.exists() and stamp.read_text() == digest.hexdigest():
        print(f"regress: bench {executable} is up to date")
        return executable

    stamp.unlink(missing_ok=True)
    print(f"regress: building the bench in {out}")
    started = time.monotonic()
    with open(out / "build.log", "w") as log:
        log.write(command + "\n")
        log.flush()
        status = subprocess.run(shlex.split(command), stdout=log, stderr=subprocess.STDOUT).returncode
    if status != 0 or not executable.exists():
        sys.exit(f"regress: the bench build failed (exit {status}), see {out / 'build.log'}")
    stamp.write_text(digest.hexdigest())
    print(f"regress: bench built in {time.monotonic() - started:.0f} s")
    return executable


# ONE RUN
def plusargs(run, arguments):
    ring_period, ring_phase = run.ring
    words = without_seed(run.entry).split() + [f"+seed={run.seed}"]
    if run.ring != RING_DEFAULT:
        words += [f"+ring_period_ns={ring_period:g}", f"+ring_phase_ns={ring_phase:g}"]
    if arguments.ucode:
        words.append(f"+ucode={arguments.ucode}")
    words.append(arguments.seed_option.format(seed=run.seed))
    words.append(f"+period_ns={run.period:g}")
    return words


def judge(run, lines, status, timed_out, arguments):
    trailer = re.compile(arguments.trailer)
    error = re.compile(arguments.error)
    bench_lines = [line for line in lines if line.strip() and not trailer.search(line)]
    failures = [line for line in bench_lines if "BENCH FAIL" in line or error.search(line)]
    first = failures[0].strip() if failures else ""

    if timed_out:
        run.verdict = "TIMEOUT"
        run.failure = first or f"no end after {arguments.timeout} s"
    elif status < 0:
        run.verdict = "CRASH"
        run.failure = first or f"killed by {signal.Signals(-status).name}"
    elif first:
        run.verdict = "FAIL"
        run.failure = first
    elif status != 0:
        run.verdict = "FAIL"
        run.failure = f"exit status {status}"
    elif not bench_lines or bench_lines[-1].strip() != "BENCH PASS":
        run.verdict = "FAIL"
        run.failure = f"last line: {bench_lines[-1].strip()}" if bench_lines else "no output"
    else:
        run.verdict = "PASS"


def simulate(run, executable, arguments, logs, cpus):
    cpu = cpus.get()
    command = [str(executable)] + plusargs(run, arguments)
    log_path = logs / f"{run.name}.log"
    (logs / f"{run.name}.cmd").write_text(shlex.join(command) + "\n")
    started = time.monotonic()
    timed_out = False
    try:
        with open(log_path, "w") as log:
            process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
            try:
                os.sched_setaffinity(process.pid, {cpu})
            except ProcessLookupError:
                pass
            try:
                status = process.wait(timeout=arguments.timeout)
            except subprocess.TimeoutExpired:
                os.killpg(process.pid, signal.SIGKILL)
                status = process.wait()
                timed_out = True
    finally:
        cpus.put(cpu)
    run.seconds = time.monotonic() - started
    lines = log_path.read_text(errors="replace").splitlines()
    judge(run, lines, status, timed_out, arguments)
    return run


class CpuPool:
    def __init__(self, cpus):
        self.free = list(cpus)
        self.lock = threading.Condition()

    def get(self):
        with self.lock:
            while not self.free:
                self.lock.wait()
            return self.free.pop(0)

    def put(self, cpu):
        with self.lock:
            self.free.append(cpu)
            self.lock.notify()


def parse_cpus(text):
    cpus = []
    for part in text.split(","):
        low, _, high = part.partition("-")
        cpus += range(int(low), int(high or low) + 1)
    return cpus


# REPORT
def literal(text):
    return f"``{text.replace('``', '` `')}``" if text else ""


def table(runs):
    header = ["run", "seed", "core period (ns)", "ring period / phase (ns)", "verdict",
              "first failure line", "seconds"]
    rows = [[entry_name(run.entry), str(run.seed), f"{run.period:g}",
             f"{run.ring[0]:g} / {run.ring[1]:g}", run.verdict, literal(run.failure),
             f"{run.seconds:.1f}"] for run in runs]
    widths = [max(len(row[column]) for row in [header] + rows) for column in range(len(header))]
    widths[5] = max(widths[5], 2)
    rule = "  ".join("=" * width for width in widths)
    lines = [rule, "  ".join(cell.ljust(width) for cell, width in zip(header, widths)).rstrip(), rule]
    for row in rows:
        lines.append("  ".join(cell.ljust(width) for cell, width in zip(row, widths)).rstrip())
    lines.append(rule)
    return lines


def summary(level, subset, runs, wall, jobs):
    failed = [run for run in runs if run.verdict != "PASS"]
    verdict = "REGRESS FAIL" if failed else "REGRESS PASS"
    return (f"{verdict} {level} ({subset}): {len(runs)} runs, {len(runs) - len(failed)} passed, "
            f"{len(failed)} failed, {wall:.0f} s at -j {jobs}")


def write_report(path, level, line, runs, arguments):
    title = f"{'Directed bench' if arguments.subset == 'directed' else 'Seed regression'} of {level}"
    text = [title, "=" * len(title), "", line + "."]
    if arguments.ucode:
        text += ["", f"Microcode image: ``{arguments.ucode}``."]
    text += [""] + table(runs) + [""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(text))


# MAIN
def main():
    parser = argparse.ArgumentParser(description="seed regression of the bench")
    parser.add_argument("--design", required=True, help="the level's design description")
    parser.add_argument("--level", required=True)
    parser.add_argument("--out", required=True, help="build and log folder")
    parser.add_argument("--report", required=True)
    parser.add_argument("--compile", required=True,
                        help="bench build command with {top} {timescale} {out} {files} {threads}")
    parser.add_argument("--executable", required=True, help="the built bench, with {out}")
    parser.add_argument("--models", nargs="*", default=[], help="models of macros and cells")
    parser.add_argument("--seed-option", required=True, help="run option that seeds the simulator, with {seed}")
    parser.add_argument("--trailer", required=True, help="pattern of the simulator's own closing lines")
    parser.add_argument("--error", required=True, help="pattern of the simulator's error lines")
    parser.add_argument("--subset", choices=["full", "ci", "directed"], default="full")
    parser.add_argument("--extra-bench", nargs=2, metavar=("CONFIG", "TOP"),
                        help="run the [[extra_bench]] of CONFIG whose top is TOP instead of the design's bench")
    parser.add_argument("--ucode", default="")
    parser.add_argument("-j", "--jobs", type=int, default=1)
    parser.add_argument("--cpus", default="", help="CPUs to pin the runs to, such as 0-7")
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    arguments = parser.parse_args()

    with open(arguments.design) as file:
        design = json.load(file)
    if arguments.extra_bench:
        design["bench"] = extra_bench(*arguments.extra_bench)
    entries = design["bench"]["plusargs"]
    nominal = design["clocks"][0]["period_ns"]
    if arguments.ucode and not Path(arguments.ucode).is_file():
        sys.exit(f"regress: no microcode image {arguments.ucode}")

    allowed = sorted(os.sched_getaffinity(0))
    cpus = parse_cpus(arguments.cpus) if arguments.cpus else allowed[:arguments.jobs]
    if len(cpus) < arguments.jobs or not set(cpus) <= set(allowed):
        sys.exit(f"regress: {arguments.jobs} runs need as many CPUs of {allowed}, got {cpus}")

    out = Path(arguments.out)
    executable = build_bench(design, arguments, out)

    matrix = {"full": full_matrix, "ci": ci_matrix, "directed": directed_matrix}[arguments.subset]
    runs = unique(matrix(entries, nominal))
    logs = out / f"logs_{arguments.subset}"
    logs.mkdir(parents=True, exist_ok=True)
    for stale in logs.iterdir():
        stale.unlink()

    # Runs go to a pool of pinned CPUs, one single-threaded simulation on each.
    print(f"regress: {len(runs)} runs on CPUs {cpus[:arguments.jobs]}")
    pool = CpuPool(cpus[:arguments.jobs])
    started = time.monotonic()
    with ThreadPoolExecutor(max_workers=arguments.jobs) as executor:
        futures = [executor.submit(simulate, run, executable, arguments, logs, pool) for run in runs]
        for done, future in enumerate(as_completed(futures), 1):
            run = future.result()
            if run.verdict != "PASS":
                print(f"regress: {run.verdict} {run.name}: {run.failure}", flush=True)
            if done % 100 == 0:
                print(f"regress: {done} of {len(runs)} runs done", flush=True)
    wall = time.monotonic() - started

    line = summary(arguments.level, arguments.subset, runs, wall, arguments.jobs)
    write_report(Path(arguments.report), arguments.level, line, runs, arguments)
    print(line)
    print(f"regress: table in {arguments.report}, logs in {logs}")
    return 1 if any(run.verdict != "PASS" for run in runs) else 0


if __name__ == "__main__":
    sys.exit(main())
