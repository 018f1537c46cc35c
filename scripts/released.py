"""Rebuild of the released levels from their design commit.

  released.py export --commit C --out DIR --bench tb --reverse P [P ...]
      Writes the files of commit C to DIR (its build folder is kept), then replaces DIR/tb by the
      project's bench with the patches P, if any, reversed in the order given, and says whether
      that derived bench equals the bench of C.

  released.py configure --export DIR --out CONF --level L [--name N]
      Writes CONF/L.toml, a copy of DIR/signoff/L.toml for a sign-off run from the project's
      root, so that the run compares the project's lock. N names the run where the level's own
      name now belongs to a later release, so that its figures are held against its own rows
      of runs/signoff.csv. Every path into the released files is
      moved into DIR; the locked limits, the microcode image and the bench data stay the
      project's own, which the lock keeps equal to the released ones. SDC files and fault patches
      are copied with their own paths moved, and so is the design description.

A commit that the clone does not hold, a patch that does not reverse, or a path that is named but
missing stops the script with an error.
"""
import argparse
import filecmp
import json
import os
import re
import shutil
import subprocess
import sys
import tempfile

# Paths into the released files. The locked limits, ucode/ and tests/ are the project's.
RELEASED_PREFIXES = ("build/", "rtl/", "tb/", "models/", "eco/", "doc/", "constraints/", "flow/", "scripts/")
RELEASED_FILES = ("design.json", "Makefile", "signoff/home_engine.common.toml", "signoff/home_engine_1g.common.toml")
LOCKED = ("signoff/home_engine.limits.toml", "signoff/home_engine_1g.limits.toml")


def fail(message):
    sys.exit(f"released.py: {message}")


def run(command, **options):
    result = subprocess.run(command, **options)
    if result.returncode != 0:
        fail(f"{' '.join(command)} ended with {result.returncode}")
    return result


def export(arguments):
    commit = arguments.commit
    if subprocess.run(["git", "cat-file", "-e", f"{commit}^{{commit}}"], stderr=subprocess.DEVNULL).returncode != 0:
        fail(f"commit {commit} is not in this clone; the released levels need the full history")
    out = arguments.out
    os.makedirs(out, exist_ok=True)
    for name in os.listdir(out):
        if name != "build":
            path = os.path.join(out, name)
            shutil.rmtree(path) if os.path.isdir(path) and not os.path.islink(path) else os.remove(path)
    archive = run(["git", "archive", commit], stdout=subprocess.PIPE).stdout
    run(["tar", "-x", "-C", out], input=archive)

    # The bench of the commit, kept aside for the comparison.
    with tempfile.TemporaryDirectory() as scratch:
        released_bench = os.path.join(scratch, "tb")
        shutil.copytree(os.path.join(out, "tb"), released_bench)
        shutil.rmtree(os.path.join(out, "tb"))
        shutil.copytree(arguments.bench, os.path.join(out, "tb"),
                        ignore=shutil.ignore_patterns("pending"))
        for patch in arguments.reverse:
            with open(os.path.join(out, patch), "rb") as file:
                run(["patch", "-R", "-s", "-p1", "-d", out], input=file.read())
        names = sorted(set(os.listdir(released_bench)) | set(os.listdir(os.path.join(out, "tb"))))
        differing = [name for name in names
                     if not os.path.exists(os.path.join(released_bench, name))
                     or not os.path.exists(os.path.join(out, "tb", name))
                     or not filecmp.cmp(os.path.join(released_bench, name), os.path.join(out, "tb", name), shallow=False)]
    with open(os.path.join(out, "commit"), "w") as file:
        file.write(f"{commit}\n")
    if differing:
        print(f"derived bench: differs from the bench of {commit} in {', '.join(differing)}")
    else:
        print(f"derived bench: equal to the bench of {commit}, file by file ({len(names)} files)")


def released_path(value):
    return value.startswith(RELEASED_PREFIXES) or value in RELEASED_FILES


class Mover:
    def __init__(self, export_dir, out):
        self.export = export_dir.rstrip("/")
        self.out = out.rstrip("/")
        self.copies = {}

    def existing(self, path):
        if "*" not in path and not os.path.exists(path):
            fail(f"{path} is named but missing")
        return path

    def move(self, value):
        if value in LOCKED or not released_path(value):
            return value
        if value.startswith("constraints/") and value.endswith(".sdc"):
            return self.sdc(value)
        if value.startswith("eco/faults/"):
            return self.fault(value)
        if value.startswith("signoff/") and value.endswith(".common.toml"):
            return self.toml(value, os.path.basename(value))
        if value.startswith("build/") and value.endswith("design.json"):
            return self.design(value)
        if value == "design.json":
            return self.design(value)
        moved = f"{self.export}/{value}"
        if not value.startswith("build/"):
            self.existing(moved)
        return moved

    def write(self, name, text):
        path = f"{self.out}/{name}"
        os.makedirs(os.path.dirname(path), exist_ok=True)
        with open(path, "w") as file:
            file.write(text)
        return path

    def read(self, value):
        with open(self.existing(f"{self.export}/{value}")) as file:
            return file.read()

    def sdc(self, value):
        text = re.sub(r"^(\s*source\s+)(constraints/)", rf"\g<1>{self.export}/\g<2>", self.read(value), flags=re.M)
        return self.write(value, text)

    def fault(self, value):
        text = re.sub(r"^(---|\+\+\+) ([ab])/(\S+)",
                      lambda m: f"{m.group(1)} {m.group(2)}/{self.move(m.group(3))}", self.read(value), flags=re.M)
        return self.write(value, text)

    def toml(self, value, name):
        return self.write(name, self.rewrite_toml(self.read(value)))

    def rewrite_toml(self, text):
        return re.sub(r'"([^"\n]*)"', lambda m: f'"{self.move(m.group(1))}"', text)

    def design(self, value):
        if value in self.copies:
            return self.copies[value]
        design = json.loads(self.read(value))
        design["files"] = [self.move(path) for path in design["files"]]
        design["bench"]["files"] = [self.move(path) for path in design["bench"]["files"]]
        for key in ("spec", "model"):
            design[key] = self.move(design[key])
        design["flow"]["config"] = self.move(design["flow"]["config"])
        design["flow"]["sdc"] = [self.move(path) for path in design["flow"]["sdc"]]
        name = "design.json" if value == "design.json" else value.replace("/", "_")
        path = self.write(name, json.dumps(design, indent=2) + "\n")
        self.copies[value] = path
        return path


def configure(arguments):
    mover = Mover(arguments.export, arguments.out)
    text = mover.read(f"signoff/{arguments.level}.toml")
    header = (f"# Written by scripts/released.py from signoff/{arguments.level}.toml of the released files in\n"
              f"# {arguments.export}, with their paths moved there. Do not edit.\n")
    if arguments.name:
        header += f'name = "{arguments.name}"\n'

    path = mover.write(f"{arguments.level}.toml", header + mover.rewrite_toml(text))
    print(path)


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    commands = parser.add_subparsers(dest="command", required=True)
    step = commands.add_parser("export")
    step.add_argument("--commit", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--bench", required=True)
    step.add_argument("--reverse", nargs="+", default=[])
    step = commands.add_parser("configure")
    step.add_argument("--export", required=True)
    step.add_argument("--out", required=True)
    step.add_argument("--level", required=True)
    step.add_argument("--name")
    arguments = parser.parse_args()
    {"export": export, "configure": configure}[arguments.command](arguments)


if __name__ == "__main__":
    main()
