#!/usr/bin/env python3
"""Run the project's test list in parallel and print one closing count line."""
import argparse
import concurrent.futures as cf
import os
import pathlib
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent


def load_list(path):
    tests = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        parts = [p.strip() for p in line.split("|")]
        if len(parts) != 4:
            sys.exit(f"{path}:{number}: expected 'name | group | timeout_s | command'")
        name, group, timeout, command = parts
        tests.append((name, group, int(timeout), command))
    return tests


def load_known(path):
    known = {}
    if path.exists():
        for line in path.read_text().splitlines():
            line = line.strip()
            if line and not line.startswith("#"):
                name, _, reason = line.partition("|")
                known[name.strip()] = reason.strip()
    return known


def check_lists(tests):
    """Every output folder has one test, and every top-level case runs at FOLD 3 and FOLD 2."""
    errors = []
    owners = {}
    for name, _, _, command in tests:
        for token in set(shlex.split(command)):
            if token.startswith("build/"):
                owners.setdefault(token.rstrip("/"), []).append(name)
    for folder, names in sorted(owners.items()):
        if len(names) > 1:
            errors.append(f"{folder} is written by {', '.join(names)}")

    # a case is its name with its options, the folder and --fold left out
    cases = {}
    for name, _, _, command in tests:
        words = shlex.split(command)
        if "tests/top/run_top.sh" not in words:
            continue
        words = words[words.index("tests/top/run_top.sh") + 1:]
        fold, options = "3", []
        rest = iter(words[2:])
        for word in rest:
            if word == "--fold":
                fold = next(rest, "")
            else:
                options.append(word)
        cases.setdefault((words[0], " ".join(options)), {}).setdefault(fold, []).append(name)
    for (case, options), folds in sorted(cases.items()):
        for fold in sorted(set(folds) - {"2", "3"}):
            errors.append(f"{', '.join(folds[fold])}: {case} at FOLD {fold}, which no build has")
        for fold in ("3", "2"):
            if fold not in folds:
                others = ", ".join(n for f in folds.values() for n in f)
                errors.append(f"{others}: {case} {options} has no FOLD {fold} row")

    for error in errors:
        print(f"lists: {error}")
    print(f"lists: {len(tests)} tests, {len(cases)} top-level cases, {len(errors)} errors")
    return not errors


def run_one(test, log_dir):
    name, _, timeout, command = test
    log = log_dir / f"{name}.log"
    start = time.time()
    with open(log, "w") as out:
        try:
            proc = subprocess.run(command, shell=True, cwd=ROOT, stdout=out,
                                  stderr=subprocess.STDOUT, timeout=timeout)
            code = proc.returncode
        except subprocess.TimeoutExpired:
            code = "timeout"
    return name, code, time.time() - start, log


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list-dir", default=str(ROOT / "tests" / "list.d"))
    parser.add_argument("--known", default=str(ROOT / "tests" / "known_failures.txt"))
    parser.add_argument("--group", action="append", help="run only these groups or test names")
    parser.add_argument("--jobs", type=int, default=int(os.environ.get("TEST_JOBS", "6")))
    parser.add_argument("--log-dir", default=str(ROOT / "build" / "tests"))
    parser.add_argument("--check-lists", action="store_true",
                        help="check output folders and folds of the lists, run nothing")
    args = parser.parse_args()

    tests = []
    fragments = sorted(pathlib.Path(args.list_dir).glob("*.list"))
    if not fragments:
        sys.exit(f"no test lists in {args.list_dir}")
    for fragment in fragments:
        tests += load_list(fragment)
    names = [t[0] for t in tests]
    duplicates = {n for n in names if names.count(n) > 1}
    if duplicates:
        sys.exit(f"duplicate test names: {sorted(duplicates)}")
    if args.check_lists:
        sys.exit(0 if check_lists(tests) else 1)
    if args.group:
        tests = [t for t in tests if t[1] in args.group or t[0] in args.group]
    if not tests:
        sys.exit("no tests selected")
    known = load_known(pathlib.Path(args.known))
    log_dir = pathlib.Path(args.log_dir)
    log_dir.mkdir(parents=True, exist_ok=True)

    passed = failed = expected = 0
    with cf.ThreadPoolExecutor(max_workers=args.jobs) as pool:
        for name, code, seconds, log in pool.map(lambda t: run_one(t, log_dir), tests):
            ok = code == 0
            if name in known:
                if ok:
                    failed += 1
                    print(f"XPASS {name} ({seconds:.0f} s): listed as known failure but passed; update the list")
                else:
                    expected += 1
                    print(f"XFAIL {name} ({seconds:.0f} s, exit {code}): {known[name]}")
            elif ok:
                passed += 1
                print(f"PASS  {name} ({seconds:.0f} s)")
            else:
                failed += 1
                print(f"FAIL  {name} ({seconds:.0f} s, exit {code}), log {log}")
                tail = log.read_text(errors="replace").splitlines()[-15:]
                for line in tail:
                    print(f"      {line}")
    print(f"{expected} known failures (listed in tests/known_failures.txt)")
    print(f"{passed} passed, {failed} failed")
    sys.exit(1 if failed else 0)


if __name__ == "__main__":
    main()
