#!/usr/bin/env python3
"""Run the parts of make signoff in lanes, and measure each part.

Each lane is a list of make targets run one after another on a CPU set of
its own, with a pinned thread count; the lanes run side by side. A step
written @NAME waits until the step NAME of any lane has ended, passed or
failed, so that a part starts only when the database it builds on exists.

Every step runs to its end whatever the others did. For each step the
script records its lane, CPU set, start, wall time, exit code and peak
memory, and at the end it prints the table and every failed step, and
exits 1 if any step failed.

Peak memory is the largest sum, over the samples taken every two seconds,
of the resident set of every process under the step's make; shared pages
count once for each process that maps them, so the figure errs high. The
least memory available to the machine over the whole run is given too.

    schedule.py --out DIR --threads 8 \\
        --lane A=0-7:final,signoff-frozen --lane B=8-14:@final,signoff-spares
"""

import argparse
import csv
import os
import subprocess
import sys
import threading
import time

PAGE = os.sysconf("SC_PAGE_SIZE")
GIB = 1024 ** 3


def parse_lane(text):
    """'A=0-7:t1,@t1,t2' -> ('A', '0-7', ['t1', '@t1', 't2'])."""
    try:
        name, rest = text.split("=", 1)
        cpus, steps = rest.split(":", 1)
    except ValueError:
        raise argparse.ArgumentTypeError(f"lane {text!r} is not NAME=CPUS:STEP,STEP,...")
    steps = [s.strip() for s in steps.split(",") if s.strip()]
    if not name or not cpus or not steps:
        raise argparse.ArgumentTypeError(f"lane {text!r} has no name, CPU set or step")
    return name, cpus, steps


def processes():
    """Map pid -> (ppid, resident bytes) from /proc."""
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as f:
                stat = f.read()
        except OSError:
            continue
        # the command name may hold spaces; the fields after it are fixed
        fields = stat[stat.rindex(")") + 2:].split()
        table[int(entry)] = (int(fields[1]), int(fields[21]) * PAGE)
    return table


def tree_rss(root, table):
    children = {}
    for pid, (ppid, _) in table.items():
        children.setdefault(ppid, []).append(pid)
    total, todo = 0, [root]
    while todo:
        pid = todo.pop()
        if pid in table:
            total += table[pid][1]
        todo.extend(children.get(pid, []))
    return total


def available():
    with open("/proc/meminfo") as f:
        for line in f:
            if line.startswith("MemAvailable:"):
                return int(line.split()[1]) * 1024
    raise RuntimeError("/proc/meminfo has no MemAvailable line")


class Run:
    def __init__(self, args):
        self.args = args
        self.lock = threading.Lock()
        self.print_lock = threading.Lock()
        self.ended = {}          # step -> threading.Event
        self.running = {}        # step -> pid
        self.rows = []
        self.peak = {}
        self.least_available = None
        self.done = threading.Event()
        steps = [s for _, _, lane in args.lane for s in lane if not s.startswith("@")]
        if len(set(steps)) != len(steps):
            sys.exit("schedule: a step is named twice")
        for s in steps:
            self.ended[s] = threading.Event()
        for _, _, lane in args.lane:
            for s in lane:
                if s.startswith("@") and s[1:] not in self.ended:
                    sys.exit(f"schedule: {s} waits for a step that no lane has")

    def sample(self):
        while not self.done.wait(self.args.interval):
            table = processes()
            free = available()
            with self.lock:
                if self.least_available is None or free < self.least_available:
                    self.least_available = free
                for step, pid in self.running.items():
                    self.peak[step] = max(self.peak.get(step, 0), tree_rss(pid, table))

    def say(self, lines):
        """Print lines of one lane together, so that two lanes never mix a line."""
        with self.print_lock:
            print("\n".join(lines), flush=True)

    def lane(self, name, cpus, steps):
        for step in steps:
            if step.startswith("@"):
                self.say([f"schedule: lane {name} waits for {step[1:]}"])
                self.ended[step[1:]].wait()
                continue
            log = os.path.join(self.args.out, f"{step}.log")
            command = ["taskset", "-c", cpus, self.args.make, "--no-print-directory", "-j1", step,
                       f"CPUS={cpus}", f"THREADS={self.args.threads}"] + self.args.make_args
            start = time.time()
            self.say([f"schedule: {time.strftime('%H:%M:%S')} lane {name} starts {step} on CPUs {cpus}"])
            with open(log, "w") as out:
                out.write("$ " + " ".join(command) + "\n")
                out.flush()
                proc = subprocess.Popen(command, stdout=out, stderr=subprocess.STDOUT)
                with self.lock:
                    self.running[step] = proc.pid
                rc = proc.wait()
            end = time.time()
            with self.lock:
                del self.running[step]
                peak = self.peak.get(step, 0)
                self.rows.append({"step": step, "lane": name, "cpus": cpus,
                                  "start": time.strftime("%H:%M:%S", time.localtime(start)),
                                  "wall_s": round(end - start), "peak_gib": f"{peak / GIB:.1f}", "rc": rc})
            with open(log) as f:
                tail = f.readlines()[-self.args.tail:]
            self.say([f"schedule: {time.strftime('%H:%M:%S')} lane {name} ended {step}: exit {rc}, "
                      f"{end - start:.0f} s, peak {peak / GIB:.1f} GiB"] +
                     [f"  {step}| {line.rstrip()}" for line in tail])
            self.ended[step].set()

    def main(self):
        os.makedirs(self.args.out, exist_ok=True)
        sampler = threading.Thread(target=self.sample, daemon=True)
        sampler.start()
        lanes = [threading.Thread(target=self.lane, args=lane) for lane in self.args.lane]
        for t in lanes:
            t.start()
        for t in lanes:
            t.join()
        self.done.set()
        sampler.join()
        table = os.path.join(self.args.out, "schedule.csv")
        with open(table, "w", newline="") as f:
            writer = csv.DictWriter(f, fieldnames=["step", "lane", "cpus", "start", "wall_s", "peak_gib", "rc"], lineterminator="\n")
            writer.writeheader()
            writer.writerows(self.rows)
        print(f"schedule: {len(self.rows)} steps, table in {table}")
        for row in self.rows:
            print("  {step:<16} lane {lane} CPUs {cpus:<6} from {start}  {wall_s:>6} s  peak {peak_gib:>5} GiB  "
                  "exit {rc}".format(**row))
        least = self.least_available if self.least_available is not None else 0
        print(f"schedule: least memory available over the run {least / GIB:.1f} GiB")
        failed = [r["step"] for r in self.rows if r["rc"] != 0]
        if failed:
            print("schedule: failed: " + " ".join(failed))
            return 1
        return 0


def main():
    parser = argparse.ArgumentParser(description=__doc__.split("\n")[0])
    parser.add_argument("--out", required=True, help="folder for each step's log and the table")
    parser.add_argument("--threads", required=True, type=int, help="thread count of every step")
    parser.add_argument("--lane", required=True, action="append", type=parse_lane,
                        help="NAME=CPUS:STEP,STEP,... (@STEP waits for a step of another lane)")
    parser.add_argument("--make", default=os.environ.get("MAKE", "make"))
    parser.add_argument("--interval", type=float, default=2.0, help="seconds between memory samples")
    parser.add_argument("--tail", type=int, default=12, help="lines of each step's log to print at its end")
    parser.add_argument("make_args", nargs="*", help="variables passed to every step's make")
    args = parser.parse_args()
    return Run(args).main()


if __name__ == "__main__":
    sys.exit(main())
