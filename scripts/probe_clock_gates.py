import argparse
import json
import os
import re
import shlex
import shutil
import signal
import subprocess
import sys
from pathlib import Path

import regress


# RTL COPY WITH THE SLIP
def patched_design(design, patch, folder):
    source = folder / "src"
    shutil.rmtree(source, ignore_errors=True)
    for path in design["files"]:
        target = source / path
        target.parent.mkdir(parents=True, exist_ok=True)
        shutil.copyfile(path, target)

    with open(patch) as text:
        status = subprocess.run(["patch", "-p1", "--batch", "--forward", "-d", str(source)],
                                stdin=text, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
    print(status.stdout, end="")
    if status.returncode != 0:
        sys.exit(f"probe: {patch} does not apply to the RTL (exit {status.returncode})")

    changed = dict(design)
    changed["files"] = [str(source / path) for path in design["files"]]
    return changed


# ONE RUN
def simulate(executable, run, arguments, log_path):
    command = [str(executable)] + regress.plusargs(run, arguments)
    log_path.parent.mkdir(parents=True, exist_ok=True)
    log_path.with_suffix(".cmd").write_text(shlex.join(command) + "\n")
    timed_out = False
    with open(log_path, "w") as log:
        process = subprocess.Popen(command, stdout=log, stderr=subprocess.STDOUT, start_new_session=True)
        try:
            status = process.wait(timeout=arguments.timeout)
        except subprocess.TimeoutExpired:
            os.killpg(process.pid, signal.SIGKILL)
            status = process.wait()
            timed_out = True
    lines = log_path.read_text(errors="replace").splitlines()
    regress.judge(run, lines, status, timed_out, arguments)
    return lines


# MAIN
def main():
    parser = argparse.ArgumentParser(description="one bench run on the RTL and on a copy with a clock gate slip")
    parser.add_argument("--design", required=True)
    parser.add_argument("--patch", required=True, help="unified diff against the RTL, applied with -p1")
    parser.add_argument("--run", required=True, help="plusargs of the bench run, such as +test=reload")
    parser.add_argument("--seed", type=int, default=1)
    parser.add_argument("--assertion", required=True, help="name that the failing run must print")
    parser.add_argument("--out", required=True)
    parser.add_argument("--compile", required=True)
    parser.add_argument("--executable", required=True)
    parser.add_argument("--models", nargs="*", default=[])
    parser.add_argument("--seed-option", required=True)
    parser.add_argument("--trailer", required=True)
    parser.add_argument("--error", required=True)
    parser.add_argument("--timeout", type=int, default=300, help="seconds for one run")
    parser.add_argument("-j", "--jobs", type=int, default=1)
    arguments = parser.parse_args()
    arguments.ucode = ""

    with open(arguments.design) as file:
        design = json.load(file)
    nominal = design["clocks"][0]["period_ns"]
    out = Path(arguments.out)

    # RTL AS IT STANDS
    run = regress.Run(arguments.run, arguments.seed, nominal, regress.RING_DEFAULT)
    log = out / "rtl" / f"{run.name}.log"
    simulate(regress.build_bench(design, arguments, out / "rtl"), run, arguments, log)
    print(f"probe: RTL as it stands: {run.verdict} {run.name} {run.failure}".rstrip())
    passed = run.verdict == "PASS"
    if not passed:
        print(f"probe: the run must pass without the slip, see {log}")

    # RTL WITH THE SLIP
    slipped = patched_design(design, arguments.patch, out / "slip")
    slip_run = regress.Run(arguments.run, arguments.seed, nominal, regress.RING_DEFAULT)
    log = out / "slip" / f"{slip_run.name}.log"
    lines = simulate(regress.build_bench(slipped, arguments, out / "slip"), slip_run, arguments, log)
    error = re.compile(arguments.error)
    caught = [line.strip() for line in lines if error.search(line) and arguments.assertion in line]
    print(f"probe: with {arguments.patch}: {slip_run.verdict} {slip_run.failure}".rstrip())
    if slip_run.verdict == "FAIL" and caught:
        print(f"probe: caught by {arguments.assertion}: {caught[0]}")
    else:
        print(f"probe: the slip was not caught by {arguments.assertion}, see {log}")
        passed = False

    print("PROBE PASS" if passed else "PROBE FAIL")
    return 0 if passed else 1


if __name__ == "__main__":
    sys.exit(main())
