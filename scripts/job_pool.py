#!/usr/bin/env python3
"""Run a list of jobs side by side within a thread and a memory budget.

Each line of the job list holds seven tab-separated fields:
    name  configuration  threads  memory_gib  minutes  after  command
where threads is the thread count the command is pinned to, memory_gib the peak memory measured for
such a job, minutes its measured run time, after a comma-separated list of jobs that must have ended
first (or -) and command a shell command. Jobs start longest first; a job starts when the jobs it waits
for have ended and its threads and memory fit beside the running ones (the longest one that fits goes
first, and a job alone always starts). Every job runs whatever the others give, so one run shows every
miss. A job's name ends with its kind: _signoff, _own, _bad or _footprint.

The log gives each job's start and end with its exit status, wall time, CPU time and the peak of the summed
resident memory of its processes, sampled every two seconds. The closing table gives each
configuration's sign-off verdict and its own checks' result, read from the jobs' logs, and a line that
names every failed job. The exit status is 1 when any job failed or its log does not hold the verdict
line that it must hold.
"""

import argparse
import os
import re
import signal
import subprocess
import sys
import time

SAMPLE_S = 2.0
PAGE = os.sysconf("SC_PAGE_SIZE")


def stamp(t=None):
    return time.strftime("%H:%M:%S", time.localtime(t if t is not None else time.time()))


def read_jobs(path):
    jobs = []
    with open(path) as f:
        for number, line in enumerate(f, 1):
            line = line.rstrip("\n")
            if not line.strip() or line.startswith("#"):
                continue
            fields = line.split("\t")
            if len(fields) != 7:
                sys.exit(f"job_pool: {path}:{number}: expected 7 tab-separated fields, found {len(fields)}")
            name, config, threads, memory, minutes, after, command = fields
            try:
                jobs.append(dict(name=name, config=config, threads=int(threads), memory=float(memory),
                                 minutes=float(minutes), command=command,
                                 after=[] if after == "-" else after.split(",")))
            except ValueError:
                sys.exit(f"job_pool: {path}:{number}: threads, memory and minutes must be numbers")
    names = [job["name"] for job in jobs]
    if len(set(names)) != len(names):
        sys.exit("job_pool: job names repeat")
    if not jobs:
        sys.exit(f"job_pool: {path} holds no job")
    for job in jobs:
        for other in job["after"]:
            if other not in names or other == job["name"]:
                sys.exit(f"job_pool: {job['name']} waits for {other}, which is not another job of the list")
        if kind_of(job["name"]) is None:
            sys.exit(f"job_pool: {job['name']}: a job's name ends with _signoff, _own, _bad or _footprint")
    return jobs


def process_table():
    """Each process's children and resident memory in bytes."""
    children, resident = {}, {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                stat = f.read()
            # the fields after the command's closing parenthesis: state ppid ...
            parent = int(stat[stat.rindex(")") + 2:].split()[1])
            with open(f"/proc/{entry}/statm") as f:
                pages = int(f.read().split()[1])
        except (OSError, ValueError, IndexError):
            continue
        children.setdefault(parent, []).append(int(entry))
        resident[int(entry)] = pages * PAGE
    return children, resident


def descendants(pid, children):
    """The process and all below it. The sign-off command starts its tools in sessions of their own, so
    a job's processes are found by parent, not by process group."""
    found, stack = [], [pid]
    while stack:
        current = stack.pop()
        found.append(current)
        stack.extend(children.get(current, []))
    return found


# the line that each kind of job must leave in its log
VERDICTS = [
    ("signoff", re.compile(r"^SIGNOFF (PASS|FAIL)\b.*$", re.M)),
    ("own", re.compile(r"^own checks: \d+ passed, \d+ failed$", re.M)),
    ("bad", re.compile(r"^\S+ fails on its bad case as expected$", re.M)),
    ("footprint", re.compile(r"^(PASS|FAIL)\b.*$", re.M)),
]


def kind_of(name):
    for kind, _ in VERDICTS:
        if name.endswith("_" + kind):
            return kind
    return None


def verdict(job):
    kind = kind_of(job["name"])
    try:
        with open(job["log"], errors="replace") as f:
            text = f.read()
    except OSError:
        return "no log"
    pattern = dict(VERDICTS)[kind]
    matches = [m.group(0) for m in pattern.finditer(text)]
    if not matches:
        return "no verdict line in the log"
    return matches[-1]


def main():
    parser = argparse.ArgumentParser(description=__doc__.splitlines()[0])
    parser.add_argument("jobs", help="job list")
    parser.add_argument("--threads", type=int, required=True, help="threads that the running jobs may hold")
    parser.add_argument("--memory", type=float, required=True, help="GiB that the running jobs may hold")
    parser.add_argument("--logs", required=True, help="folder for each job's log")
    parser.add_argument("--table", required=True, help="tab-separated record of every job")
    args = parser.parse_args()

    jobs = read_jobs(args.jobs)
    os.makedirs(args.logs, exist_ok=True)
    for job in jobs:
        job["log"] = os.path.join(args.logs, job["name"] + ".log")
        job["state"] = "waiting"
    waiting = sorted(jobs, key=lambda job: -job["minutes"])
    running = {}
    # the child processes inherit no make job server: each job's make starts its own, as a serial make
    env = dict(os.environ)
    flags = [word for word in env.get("MAKEFLAGS", "").split()
             if not re.match(r"^(-?j\d*|--jobserver-(auth|fds)=.*)$", word)]
    env["MAKEFLAGS"] = " ".join(flags)
    env.pop("MFLAGS", None)

    def stop(signum, _frame):
        children, _ = process_table()
        for job in running.values():
            for pid in descendants(job["pid"], children):
                try:
                    os.kill(pid, signal.SIGTERM)
                except OSError:
                    pass
        print(f"[{stamp()}] job_pool: stopped by signal {signum}", flush=True)
        sys.exit(2)

    signal.signal(signal.SIGTERM, stop)
    signal.signal(signal.SIGINT, stop)

    start_all = time.time()
    print(f"[{stamp()}] job_pool: {len(jobs)} jobs, {args.threads} threads, {args.memory:g} GiB", flush=True)
    while waiting or running:
        used_threads = sum(job["threads"] for job in running.values())
        used_memory = sum(job["memory"] for job in running.values())
        for job in list(waiting):
            if any(other["state"] != "done" for other in jobs if other["name"] in job["after"]):
                continue
            fits = (used_threads + job["threads"] <= args.threads
                    and used_memory + job["memory"] <= args.memory)
            if fits or not running:
                with open(job["log"], "w") as log:
                    process = subprocess.Popen(["bash", "-c", job["command"]], stdout=log,
                                               stderr=subprocess.STDOUT, env=env, start_new_session=True)
                job.update(pid=process.pid, process=process, start=time.time(), peak=0, state="running")
                running[process.pid] = job
                waiting.remove(job)
                used_threads += job["threads"]
                used_memory += job["memory"]
                print(f"[{stamp()}] start {job['name']}: {job['threads']} threads, {job['memory']:g} GiB planned; "
                      f"{used_threads} threads, {used_memory:g} GiB in use", flush=True)
        if waiting and not running:
            sys.exit("job_pool: the jobs left wait for each other: " + ", ".join(job["name"] for job in waiting))
        time.sleep(SAMPLE_S)
        children, resident = process_table()
        for job in running.values():
            total = sum(resident.get(pid, 0) for pid in descendants(job["pid"], children))
            job["peak"] = max(job["peak"], total)
        while True:
            try:
                pid, status, usage = os.wait4(-1, os.WNOHANG)
            except ChildProcessError:
                break
            if pid == 0:
                break
            job = running.pop(pid, None)
            if job is None:
                continue
            job["end"] = time.time()
            job["rc"] = os.waitstatus_to_exitcode(status)
            job["cpu"] = usage.ru_utime + usage.ru_stime
            # the process may have been collected here rather than by Popen
            job["process"].returncode = job["rc"]
            job["state"] = "done"
            job["verdict"] = verdict(job)
            print(f"[{stamp()}] end {job['name']}: exit {job['rc']}, {(job['end'] - job['start']) / 60:.1f} min, "
                  f"CPU {job['cpu'] / 60:.1f} min, peak {job['peak'] / 2**30:.2f} GiB", flush=True)

    # a job fails on a non-zero exit, or when its log lacks the verdict line its kind must leave
    failed = []
    for job in jobs:
        line = job["verdict"]
        ok = job["rc"] == 0 and not line.startswith("no ") and "FAIL" not in line.split(":")[0] \
            and not re.search(r"[1-9]\d* failed$", line)
        job["ok"] = ok
        if not ok:
            failed.append(job["name"])

    with open(args.table, "w") as table:
        table.write("job\tconfiguration\tthreads\tstart\tend\tminutes\tcpu_minutes\tpeak_gib\texit\tresult\tverdict\n")
        for job in sorted(jobs, key=lambda job: job["start"]):
            table.write(f"{job['name']}\t{job['config']}\t{job['threads']}\t{stamp(job['start'])}\t{stamp(job['end'])}\t"
                        f"{(job['end'] - job['start']) / 60:.1f}\t{job['cpu'] / 60:.1f}\t{job['peak'] / 2**30:.2f}\t"
                        f"{job['rc']}\t{'pass' if job['ok'] else 'FAIL'}\t{job['verdict']}\n")

    print(f"\n== closing table ({(time.time() - start_all) / 60:.1f} min for the pool)")
    configs = []
    for job in jobs:
        if job["config"] != "-" and job["config"] not in configs:
            configs.append(job["config"])
    width = max([len("configuration")] + [len(config) for config in configs])
    print(f"{'configuration':<{width}}  {'sign-off':<48}  own checks")
    for config in configs:
        cells = []
        for kind in ("signoff", "own"):
            mine = [job for job in jobs if job["config"] == config and kind_of(job["name"]) == kind]
            if not mine:
                cells.append("no job")
                continue
            job = mine[0]
            text = job["verdict"].split(";")[0]
            cells.append(text if job["ok"] else f"FAIL ({text}, exit {job['rc']})")
        print(f"{config:<{width}}  {cells[0]:<48}  {cells[1]}")
    others = [job for job in jobs if kind_of(job["name"]) not in ("signoff", "own")]
    for job in others:
        print(f"{job['name']}: {'pass' if job['ok'] else 'FAIL'} ({job['verdict']}, exit {job['rc']})")
    passed = len(jobs) - len(failed)
    line = f"job_pool: {passed} passed, {len(failed)} failed"
    print(line + (": " + ", ".join(failed) if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
