#!/usr/bin/env python3
import argparse
import filecmp
import json
import re
import shutil
import subprocess
import sys
from collections import Counter
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

REPOSITORY = Path(__file__).resolve().parent.parent
DESIGN = REPOSITORY / "eco" / "design.json"
COPY_PREFIX = "build/doorway_txs_eco/src/"
SOURCES = ["rtl", "tb", "model", "tests"]
TESTS = Counter({"overhead": 2, "registers": 1, "cases": 1})
BUILD_TIMEOUT = 1800
CASES_TIMEOUT = 600


class TrialError(Exception):
    pass


def run(command, log, timeout, folder=None):
    with open(log, "w") as output:
        try:
            result = subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout, cwd=folder)
        except FileNotFoundError:
            raise TrialError(f"{command[0]} is not installed")
        except subprocess.TimeoutExpired:
            raise TrialError(f"{Path(command[0]).name} ran past {timeout} s, see {log}")
    return result.returncode


def check(command, log, timeout, folder=None):
    code = run(command, log, timeout, folder)
    if code != 0:
        tail = "".join(Path(log).read_text(errors="replace").splitlines(True)[-20:])
        raise TrialError(f"{Path(command[0]).name} failed with exit code {code}, see {log}\n{tail}")


# BENCH SETTINGS
# The sources, top module, run time and the four runs come from the ECO
# level's design file. Its paths name the eco-source copy and are mapped
# into this script's own copy.
def in_copy(path):
    if not path.startswith(COPY_PREFIX):
        raise TrialError(f"{DESIGN}: {path} is not in the patched copy")
    return path[len(COPY_PREFIX):]


def read_design():
    design = json.loads(DESIGN.read_text())
    bench = design["bench"]
    runs = []
    for line in bench["plusargs"]:
        arguments = line.split()
        if not all(re.fullmatch(r"\+\w+=\S+", argument) for argument in arguments):
            raise TrialError(f"{DESIGN}: unparsed plusargs {line}")
        settings = dict(argument[1:].split("=", 1) for argument in arguments)
        if settings.get("test") in TESTS:
            label = f"test={settings['test']}" + (f" part={settings['part']}" if "part" in settings else "")
            runs.append({"label": label, "test": settings["test"], "arguments": arguments})
    found = Counter(trial["test"] for trial in runs)
    if found != TESTS:
        raise TrialError(f"{DESIGN}: expected runs {dict(TESTS)}, found {dict(found)}")
    files = [in_copy(path) for path in design["files"]] + [in_copy(path) for path in bench["files"]]
    return bench["top"], files, runs, int(bench["seconds"])


# PATCHED COPY
# As make eco-source makes it: the sources, every patch of eco/ and the
# cases that the patched model generates.
def make_copy(folder):
    source = folder / "src"
    for name in SOURCES:
        shutil.copytree(REPOSITORY / name, source / name, ignore=shutil.ignore_patterns("__pycache__"))
    for patch in sorted((REPOSITORY / "eco").glob("*.patch")):
        check(["patch", "-p1", "-d", str(source), "--no-backup-if-mismatch", "--forward", "-i", str(patch)],
              folder / f"patch_{patch.stem}.log", 60)
    check([sys.executable, "model/gen_cases.py"], folder / "gen_cases.log", CASES_TIMEOUT, source)
    return source


def changed_files(clean, faulted):
    changed = []
    for path in sorted(set(clean.rglob("*")) | {clean / path.relative_to(faulted) for path in faulted.rglob("*")}):
        other = faulted / path.relative_to(clean)
        if path.is_dir() or other.is_dir():
            continue
        if not (path.is_file() and other.is_file() and filecmp.cmp(path, other, shallow=False)):
            changed.append(path.relative_to(clean))
    return changed


# A fault must apply exactly and change the RTL alone.
def apply_fault(diff, clean, folder):
    source = folder / "src"
    shutil.copytree(clean, source)
    check(["patch", "-p1", "-d", str(source), "--no-backup-if-mismatch", "--forward", "--fuzz=0", "-i", str(diff)],
          folder / "patch.log", 60)
    changed = changed_files(clean, source)
    if not changed:
        raise TrialError(f"{diff.name} changes no file")
    outside = [str(path) for path in changed if path.parts[0] != "rtl"]
    if outside:
        raise TrialError(f"{diff.name} changes {', '.join(outside)}, outside rtl/")
    return source


# BENCH
# Built as for the copies check, with the kit and SRAM models of sim/.
def build(source, folder, top, files, threads):
    rtl = [str(source / path) for path in files if path.startswith("rtl/")]
    bench = [str(source / path) for path in files if not path.startswith("rtl/")]
    models = [str(path) for path in sorted((REPOSITORY / "sim").glob("*.sv"))]
    check(["verilator", "--binary", "--timing", "-j", str(threads), "-Wno-fatal", "-Wno-lint", "-Wno-style",
           "--top-module", top, "--Mdir", str(folder / "obj"), "-o", "bench", *rtl, *models, *bench],
          folder / "build.log", BUILD_TIMEOUT)
    return folder / "obj" / "bench"


# A run passes when its only verdict is BENCH PASS and fails when every
# verdict is BENCH FAIL. Each $finish line of the simulator must follow a
# verdict, and only the simulator's report may follow the last one. The
# bench's $finish at its error limit lets the time step run on, so a failed
# run can hold several. Anything else, or a non-zero exit, is an error of the
# trial rather than a failure.
def judge(log, code, test):
    if code != 0:
        raise TrialError(f"exit code {code}, see {log}")
    lines = log.read_text(errors="replace").splitlines()
    if not any(re.fullmatch(rf"test {test}, seed \d+, clk period [\d.]+ ns", line) for line in lines):
        raise TrialError(f"no start line of test {test}, see {log}")
    verdicts = [number for number, line in enumerate(lines) if line.startswith("BENCH")]
    finishes = [number for number, line in enumerate(lines) if re.fullmatch(r"- \S+: Verilog \$finish", line)]
    if not verdicts or not finishes or any(number - 1 not in verdicts for number in finishes) \
            or not all(line.startswith("- ") for line in lines[finishes[-1]:]):
        raise TrialError(f"unparsed end of run, see {log}")
    verdict_lines = [lines[number] for number in verdicts]
    if verdict_lines == ["BENCH PASS"] and len(finishes) == 1:
        return None
    if not all(re.fullmatch(r"BENCH FAIL: .+", line) for line in verdict_lines):
        raise TrialError(f"unparsed verdicts {verdict_lines}, see {log}")

    # Where the first error fell, for the report.
    first = next((number for number, line in enumerate(lines) if line.startswith("ERROR ")), verdicts[0])
    parts = [line.split()[-1] for line in lines[:first] if line.startswith("overhead part ")]
    cases = []
    for line in lines:
        match = re.match(r"ERROR cycle -?\d+: case (\w+):", line)
        if match and match.group(1) not in cases:
            cases.append(match.group(1))
    where = [f"part {parts[-1]}"] if parts else []
    where += [f"cases {', '.join(cases)}"] if cases else []
    return verdict_lines[0][len("BENCH "):] + (f" ({'; '.join(where)})" if where else "")


def run_all(bench, runs, source, folder, timeout, threads):
    def one(trial):
        arguments = [f"+{name}={str(source / in_copy(value)) if value.startswith(COPY_PREFIX) else value}"
                     for name, value in (argument[1:].split("=", 1) for argument in trial["arguments"])]
        log = folder / (trial["label"].replace("=", "-").replace(" ", "_") + ".log")
        return judge(log, run([str(bench), *arguments], log, timeout, folder), trial["test"])

    with ThreadPoolExecutor(max_workers=threads) as pool:
        results = list(pool.map(one, runs))
    return {trial["label"]: result for trial, result in zip(runs, results)}


def summary(results):
    failed = [label for label, message in results.items() if message is not None]
    passed = [label for label, message in results.items() if message is None]
    return f"failed: {'; '.join(failed) or 'none'}    passed: {'; '.join(passed) or 'none'}"


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("folder", type=Path)
    parser.add_argument("-j", "--threads", type=int, default=2)
    parser.add_argument("--faults", type=Path, default=REPOSITORY / "eco" / "faults")
    arguments = parser.parse_args()
    folder = arguments.folder.resolve()
    if folder.is_relative_to(REPOSITORY / COPY_PREFIX):
        print(f"FAULT TRIALS FAIL: {folder} lies in the eco-source copy")
        return 1
    diffs = sorted(arguments.faults.resolve().glob("*.diff"))
    if not diffs:
        print(f"FAULT TRIALS FAIL: no fault in {arguments.faults}")
        return 1

    # UNFAULTED COPY
    clean_folder = folder / "patched"
    shutil.rmtree(clean_folder, ignore_errors=True)
    shutil.rmtree(folder / "faults", ignore_errors=True)
    (folder / "report.txt").unlink(missing_ok=True)
    clean_folder.mkdir(parents=True)
    report = []
    try:
        top, files, runs, timeout = read_design()
        clean = make_copy(clean_folder)
        results = run_all(build(clean, clean_folder, top, files, arguments.threads), runs, clean,
                          clean_folder, timeout, arguments.threads)
    except (TrialError, OSError, KeyError, ValueError) as error:
        print(f"FAULT TRIALS FAIL: unfaulted copy: {error}")
        return 1
    print(f"{'unfaulted':30} {'':9} {summary(results)}")
    if any(message is not None for message in results.values()):
        for label, message in results.items():
            if message is not None:
                print(f"  {label}: {message}")
        print("FAULT TRIALS FAIL: the unfaulted copy fails")
        return 1

    # FAULTS
    caught, survivors, errors = [], [], []
    for diff in diffs:
        name = diff.stem
        fault_folder = folder / "faults" / name
        fault_folder.mkdir(parents=True)
        try:
            source = apply_fault(diff, clean, fault_folder)
            results = run_all(build(source, fault_folder, top, files, arguments.threads), runs, source,
                              fault_folder, timeout, arguments.threads)
        except (TrialError, OSError) as error:
            errors.append(name)
            print(f"{name:30} {'ERROR':9} {str(error).splitlines()[0]}")
            report.append(f"{name}: ERROR {error}")
            continue
        shutil.rmtree(fault_folder / "obj")
        state = "caught" if any(message is not None for message in results.values()) else "SURVIVED"
        (caught if state == "caught" else survivors).append(name)
        print(f"{name:30} {state:9} {summary(results)}")
        report.append(f"{name}: {state}")
        report += [f"  {label}: {message or 'BENCH PASS'}" for label, message in results.items()]

    (folder / "report.txt").write_text("\n".join(report) + "\n")
    print(f"verdict of each run in {folder / 'report.txt'}")
    if survivors or errors:
        print(f"FAULT TRIALS FAIL: {len(caught)} of {len(diffs)} faults caught"
              + (f", surviving: {', '.join(survivors)}" if survivors else "")
              + (f", not tried: {', '.join(errors)}" if errors else ""))
        return 1
    print(f"FAULT TRIALS PASS: {len(caught)} of {len(diffs)} faults caught, the unfaulted copy passes all "
          f"{len(runs)} runs")
    return 0


if __name__ == "__main__":
    sys.exit(main())
