#!/usr/bin/env python3
"""Run every check of a check list (tests/checks.txt unless told) and print the totals."""

import argparse
import os
import pathlib
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parent.parent
COMMITTED_TIMES = ROOT / "tests" / "check_times.txt"
# Each check list with the folder where make runs it keeps its logs and times
CHECK_LISTS = {ROOT / "tests" / "checks.txt": ROOT / "build" / "tests",
               ROOT / "tests" / "long_checks.txt": ROOT / "build" / "tests-long"}


def read_list(path):
    entries = []
    for number, line in enumerate(path.read_text().splitlines(), 1):
        line = line.split("#", 1)[0].strip()
        if not line:
            continue
        fields = line.split(None, 1)
        entries.append((fields[0], fields[1] if len(fields) > 1 else "", number))
    return entries


def parse_options(path, entries):
    """A check line may add 'needs A,B' (it runs after A and B and fails if either
    failed), 'after A,B' (it only waits for them), 'cores N' (it runs N jobs of its
    own, passed to it as CHECK_CORES) and 'record F' (its run record is runs/F)."""
    waits, cores, records = {}, {}, {}
    for name, rest, number in entries:
        words = rest.split()
        while words:
            word = words.pop(0)
            if word in ("needs", "after") and words:
                items = words.pop(0).split(",")
                waits.setdefault(name, []).extend((item, word == "needs") for item in items if item)
            elif word == "cores" and words and words[0].isdigit() and int(words[0]) > 0:
                cores[name] = int(words.pop(0))
            elif word == "record" and words:
                records[name] = words.pop(0)
            else:
                sys.exit(f"{path.name} line {number}: cannot read '{rest}'")
    return waits, cores, records


def read_times(local):
    """Seconds each check took when last run here, or in the committed record"""
    times = {}
    for path in (COMMITTED_TIMES, local):
        if path.exists():
            for name, rest, number in read_list(path):
                try:
                    times[name] = float(rest)
                except ValueError:
                    sys.exit(f"{path} line {number}: '{rest}' is not a time in seconds")
    return times


def write_times(local, times, source):
    commit, changes = source
    partial = local.with_suffix(".partial")
    partial.write_text(f"# run on commit {(commit or 'unknown')[:7]}{' with local changes' if changes else ''}\n"
                       + "".join(f"{name} {seconds:.0f}\n" for name, seconds in sorted(times.items())))
    partial.replace(local)


def save_times():
    """Write the times of the last CI and long runs here into the committed record"""
    times, runs = {}, []
    for list_path, log_dir in CHECK_LISTS.items():
        local = log_dir / f"{list_path.stem}_times.txt"
        if not local.exists():
            sys.exit(f"no times from a run of {list_path.relative_to(ROOT)} in {local.relative_to(ROOT)}")
        listed = {name for name, _, _ in read_list(list_path)}
        # a check in both lists, such as a build, keeps its longer time, since the
        # second list usually finds it made
        for name, seconds in read_times(local).items():
            if name in listed:
                times[name] = max(seconds, times.get(name, 0.0))
        runs.append(f"{list_path.name} {local.read_text().splitlines()[0].lstrip('# ')}")
    COMMITTED_TIMES.write_text(
        "# Wall seconds of each check in the last runs of the check lists here, which order a run from a clean\n"
        f"# checkout. Written by make check-times (tests/run.py --save-times) from: {', '.join(runs)}\n"
        + "".join(f"{name} {seconds:.0f}\n" for name, seconds in sorted(times.items())))
    print(f"{len(times)} check times written to {COMMITTED_TIMES.relative_to(ROOT)}")


def path_lengths(targets, waits, times):
    """Longest chain of check times from each check to the end of the run"""
    followers = {name: [] for name in targets}
    for name in targets:
        for item, _ in waits.get(name, []):
            if item in followers:
                followers[item].append(name)
    lengths, open_chain = {}, []

    def length(name):
        if name in open_chain:
            sys.exit(f"the checks wait for each other in a loop: {' -> '.join(open_chain + [name])}")
        if name not in lengths:
            open_chain.append(name)
            lengths[name] = times[name] + max((length(f) for f in followers[name]), default=0.0)
            open_chain.pop()
        return lengths[name]

    for name in targets:
        length(name)
    return lengths


def critical_path(targets, waits, seconds):
    """The chain of checks, each waiting for the one before, with the longest run time"""
    best = {}

    def chain(name):
        if name not in best:
            before = [chain(item) for item, _ in waits.get(name, []) if item in seconds]
            longest = max(before, key=lambda c: c[0], default=(0.0, []))
            best[name] = (longest[0] + seconds[name], longest[1] + [name])
        return best[name]

    return max((chain(name) for name in targets if name in seconds), key=lambda c: c[0], default=(0.0, []))


def shadow_time(slots, free, now, ends):
    """When a check needing this many slots can start, from the expected ends of the running checks"""
    for end, held in sorted(ends):
        if free >= slots:
            break
        free += held
        now = max(now, end)
    return now


def estimate(pending, waits, cores, times, jobs):
    """Wall time of the run that the scheduler below would make from these times"""
    pending, running, ended, now = list(pending), [], {}, 0.0
    while pending or running:
        free = jobs - sum(slots for _, _, slots in running)
        shadow, first_blocked, held_back = None, None, False
        for target in list(pending):
            if not all(item in ended for item, _ in waits.get(target, [])):
                continue
            slots = min(cores.get(target, 1), jobs)
            if slots > free:
                if shadow is None:
                    shadow = shadow_time(slots, free, now, [(end, held) for end, _, held in running])
                    first_blocked = target
            elif shadow is not None and now + times[target] > shadow:
                held_back = True
            else:
                pending.remove(target)
                free -= slots
                running.append((now + times[target], target, slots))
        if shadow is not None and not held_back and 0 < free:
            pending.remove(first_blocked)
            running.append((now + times[first_blocked], first_blocked, free))
        running.sort()
        now, target, _ = running.pop(0)
        ended[target] = now
    return now


def load_average():
    try:
        return pathlib.Path("/proc/loadavg").read_text().split()[0]
    except OSError:
        return "unknown"


def minutes(seconds):
    seconds = int(round(seconds))
    return f"{seconds // 60} min {seconds % 60} s" if seconds >= 60 else f"{seconds} s"


def git(*words):
    result = subprocess.run(["git", *words], cwd=ROOT, capture_output=True, text=True)
    return result.stdout.strip() if result.returncode == 0 else None


def record_title(folder):
    """The title line of a run record folder's record, or None"""
    for name in ("README.md", "record.md"):
        path = ROOT / "runs" / folder / name
        if path.exists():
            for line in path.read_text(errors="replace").splitlines():
                if line.startswith("# "):
                    return line[2:].strip()
    return None


def write_summary(path, source, targets, results, seconds, codes, log_dir, records, wall, jobs, loads):
    commit, changes = source
    tree = "clean" if changes == [] else (
        "unknown" if changes is None else f"not clean ({len(changes)} changed or untracked files)")
    lines = ["# Release summary", "",
             f"Written by `tests/run.py --summary` for the targets below, on commit {commit or 'unknown'}. "
             f"The working tree was {tree} when the run began.", "",
             "| Target | Result | Exit code | Wall time | Log | Run record |",
             "|---|---|---|---|---|---|"]
    for target in targets:
        status = results.get(target, "not run")
        result = "pass" if status == "pass" else "fail"
        code = codes.get(target, status)
        title = record_title(records[target]) if target in records else None
        record = title or (f"missing ({records[target]})" if target in records else "none")
        took = minutes(seconds.get(target, 0))
        log = log_dir / f"{target}.log"
        log = log.relative_to(ROOT) if log.is_relative_to(ROOT) else log
        lines.append(f"| {target} | {result} | {code} | {took} | {log} | {record} |")
    failed = [target for target in targets if results.get(target) != "pass"]
    lines += ["", f"The release took {minutes(wall)} of wall time with {jobs} jobs, at a load average of "
              f"{loads[0]} at the start and {loads[1]} at the end. "
              + (f"{len(failed)} of {len(targets)} targets failed: {', '.join(failed)}."
                 if failed else f"All {len(targets)} targets passed."), ""]
    path.parent.mkdir(parents=True, exist_ok=True)
    path.write_text("\n".join(lines))


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--list", default="tests/checks.txt")
    parser.add_argument("--logs", default="build/tests")
    parser.add_argument("--jobs", type=int,
                        default=int(os.environ.get("CHECK_CORES") or os.environ.get("CHECK_JOBS") or "5"))
    parser.add_argument("--timeout", type=int, default=int(os.environ.get("CHECK_TIMEOUT", "2400")))
    parser.add_argument("--summary", help="write a Markdown summary of the run to this file")
    parser.add_argument("--estimate", action="store_true",
                        help="print the wall time and critical path from the last known times, and run nothing")
    parser.add_argument("--save-times", action="store_true",
                        help="write the times of the last runs of both check lists into tests/check_times.txt")
    parser.add_argument("targets", nargs="*")
    arguments = parser.parse_args()
    jobs = max(1, arguments.jobs)
    if arguments.save_times:
        save_times()
        return 0

    list_path = ROOT / arguments.list
    checks = read_list(list_path)
    listed = [name for name, _, _ in checks]
    duplicates = sorted({name for name in listed if listed.count(name) > 1})
    if duplicates:
        sys.exit(f"{list_path.name} lists twice: {' '.join(duplicates)}")
    waits, cores, records = parse_options(list_path, checks)

    # A known miss may sit in either check list, and must give its reason
    known = {}
    for name, reason, number in read_list(ROOT / "tests" / "known_misses.txt"):
        if not reason:
            sys.exit(f"known_misses.txt line {number}: {name} has no reason")
        known[name] = reason
    everywhere = {name for path in CHECK_LISTS if path.exists() for name, _, _ in read_list(path)}
    unknown = [name for name in known if name not in everywhere]
    if unknown:
        sys.exit(f"known_misses.txt names checks that are not listed: {' '.join(unknown)}")

    for name, wanted in waits.items():
        missing = [item for item, _ in wanted if item not in listed]
        if missing:
            sys.exit(f"{list_path.name}: {name} waits for unlisted checks: {' '.join(missing)}")
    targets = list(dict.fromkeys(arguments.targets or listed))
    chosen = set(targets)
    waits = {name: [(item, required) for item, required in wanted if item in chosen]
             for name, wanted in waits.items()}

    # Longest chain first, from the last known times; a check never timed counts as
    # the longest, so that it starts early, and ties keep the order of the list
    log_dir = ROOT / arguments.logs
    log_dir.mkdir(parents=True, exist_ok=True)
    local_times = log_dir / f"{list_path.stem}_times.txt"
    history = read_times(local_times)
    fallback = max((history[name] for name in targets if name in history), default=60.0)
    estimates = {name: history.get(name, fallback) for name in targets}
    priority = path_lengths(targets, waits, estimates)
    order = {name: index for index, name in enumerate(listed + targets)}

    pending = sorted(targets, key=lambda name: (-priority[name], order[name]))
    if arguments.estimate:
        unknown = [name for name in targets if name not in history]
        length, chain = critical_path(targets, waits, estimates)
        wall = estimate(pending, waits, cores, estimates, jobs)
        print(f"critical path {minutes(length)}: " + " -> ".join(f"{name} ({estimates[name]:.0f} s)" for name in chain))
        print(f"estimated wall time {minutes(wall)} with {jobs} jobs, from {minutes(sum(estimates.values()))} "
              f"of check time" + (f", {len(unknown)} checks never timed" if unknown else ""))
        return 0

    status = git("status", "--porcelain")
    source = (git("rev-parse", "HEAD"), None if status is None else status.splitlines())
    start_load = load_average()
    run_start = time.monotonic()
    running = {}
    results, seconds, codes, cpu = {}, {}, {}, {}
    passed, failed, unexpected = [], [], []

    def report(target, status, took, code):
        results[target] = status
        seconds[target] = took
        codes[target] = code
        log_path = log_dir / f"{target}.log"
        if status == "pass":
            passed.append(target)
            note = ""
            if target in known:
                note = "  (listed as a known miss, but it passed: remove it from the list)"
                unexpected.append(target)
            print(f"PASS {target} ({took:.0f} s, {cpu.get(target, 0):.0f} s CPU){note}", flush=True)
            return
        failed.append(target)
        if target in known:
            print(f"FAIL {target} ({status}, {took:.0f} s, {cpu.get(target, 0):.0f} s CPU), known miss: "
                  f"{known[target]}", flush=True)
            return
        unexpected.append(target)
        print(f"FAIL {target} ({status}, {took:.0f} s, {cpu.get(target, 0):.0f} s CPU)", flush=True)
        for line in log_path.read_text(errors="replace").splitlines()[-25:]:
            print(f"    | {line}")

    # A check left running when the runner stops is stopped with it
    try:
        while pending or running:
            # Start every ready check that fits, in order of priority. Once one does not fit,
            # a later one starts only if it should end before the first can start, so that
            # a check of several cores is not starved by single ones.
            free = jobs - sum(entry["slots"] for entry in running.values())
            now = time.monotonic()
            ends = [(entry["start"] + estimates[name], entry["slots"]) for name, entry in running.items()]
            shadow, first_blocked, held_back = None, None, False

            def start(target, slots):
                pending.remove(target)
                log = open(log_dir / f"{target}.log", "w")
                environment = dict(os.environ, CHECK_CORES=str(slots))
                process = subprocess.Popen(["make", "--no-print-directory", target], cwd=ROOT, stdout=log,
                                           stderr=subprocess.STDOUT, env=environment, start_new_session=True)
                running[target] = {"process": process, "log": log, "start": time.monotonic(), "slots": slots}

            for target in list(pending):
                wanted = waits.get(target, [])
                if any(item not in results for item, _ in wanted):
                    continue
                broken = [item for item, required in wanted if required and results[item] != "pass"]
                if broken:
                    pending.remove(target)
                    (log_dir / f"{target}.log").write_text(f"not run: {broken[0]} failed\n")
                    report(target, f"not run, {broken[0]} failed", 0.0, "not run")
                    continue
                slots = min(cores.get(target, 1), jobs)
                if slots > free:
                    if shadow is None:
                        shadow = shadow_time(slots, free, now, ends)
                        first_blocked = target
                    continue
                if shadow is not None and now + estimates[target] > shadow:
                    held_back = True
                    continue
                start(target, slots)
                free -= slots
                ends.append((now + estimates[target], slots))

            # A check of several cores takes what is free when nothing else can use it
            if shadow is not None and not held_back and 0 < free:
                start(first_blocked, free)

            if pending and not running:
                sys.exit(f"{list_path.name}: nothing can start, check the waits of: {' '.join(pending)}")

            time.sleep(0.5)
            for target, entry in list(running.items()):
                took = time.monotonic() - entry["start"]
                pid = entry["process"].pid
                if took > arguments.timeout:
                    os.killpg(pid, 9)
                # wait4 gives the CPU time of the check with all its waited-for children
                done, state, usage = os.wait4(pid, os.WNOHANG)
                if done == 0:
                    continue
                entry["log"].close()
                del running[target]
                cpu[target] = usage.ru_utime + usage.ru_stime
                code = os.waitstatus_to_exitcode(state)
                if took > arguments.timeout:
                    report(target, f"timed out after {arguments.timeout} s", took, "timed out")
                else:
                    report(target, "pass" if code == 0 else f"exit {code}", took, code)
    finally:
        for entry in running.values():
            try:
                os.killpg(entry["process"].pid, 9)
            except ProcessLookupError:
                pass

    # Keep this run's times for the next run's order
    times = read_times(local_times)
    times.update({name: took for name, took in seconds.items() if took > 0})
    write_times(local_times, times, source)

    wall = time.monotonic() - run_start
    end_load = load_average()
    length, chain = critical_path(targets, waits, seconds)
    print(f"critical path {minutes(length)}: "
          + " -> ".join(f"{name} ({seconds[name]:.0f} s)" for name in chain))
    print(f"wall time {minutes(wall)} with {jobs} jobs, {minutes(sum(cpu.values()))} of CPU time, load average "
          f"{start_load} at the start and {end_load} at the end")
    if arguments.summary:
        write_summary(ROOT / arguments.summary, source, targets, results, seconds, codes, log_dir, records,
                      wall, jobs, (start_load, end_load))
        print(f"summary written to {arguments.summary}")
    print(f"{len(passed)} passed, {len(failed)} failed")
    return 1 if unexpected else 0


if __name__ == "__main__":
    sys.exit(main())
