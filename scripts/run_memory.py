#!/usr/bin/env python3
# ------------------------------------------------------------------
# run_memory.py
# Peak memory of each sign-off run
# ------------------------------------------------------------------
"""Sample the resident memory of every running sign-off run and of the
whole machine until stopped, and write the peak of each run.

Each process whose command line is 'signoff run ... --out DIR' roots a
run named by DIR's last folder. Its memory is the resident set of the
process and all its descendants, summed at each sample. The machine's
figure is MemTotal less MemAvailable.

Usage: run_memory.py OUT.txt [--interval SECONDS]
"""

import argparse
import os
import signal
import sys
import time

PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


def processes():
    table = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as stat:
                fields = stat.read().rsplit(")", 1)[1].split()
            with open(f"/proc/{entry}/statm") as statm:
                resident = int(statm.read().split()[1]) * PAGE_KB
            with open(f"/proc/{entry}/cmdline", "rb") as cmdline:
                words = cmdline.read().split(b"\0")
        except (OSError, IndexError, ValueError):
            continue
        table[int(entry)] = (int(fields[1]), resident, [w.decode(errors="replace") for w in words if w])
    return table


def run_name(words):
    if "run" not in words or "--out" not in words:
        return None
    command = words.index("run")
    if command == 0 or os.path.basename(words[command - 1]) != "signoff":
        return None
    index = words.index("--out")
    return os.path.basename(words[index + 1].rstrip("/")) if index + 1 < len(words) else None


def machine_used_kb():
    values = {}
    with open("/proc/meminfo") as meminfo:
        for line in meminfo:
            name, value = line.split(":", 1)
            values[name] = int(value.split()[0])
    return values["MemTotal"] - values["MemAvailable"]


def sample(peaks):
    table = processes()
    children = {}
    for pid, (parent, _, _) in table.items():
        children.setdefault(parent, []).append(pid)
    for pid, (_, _, words) in table.items():
        name = run_name(words)
        if name is None:
            continue
        total = 0
        stack = [pid]
        while stack:
            current = stack.pop()
            total += table[current][1]
            stack.extend(children.get(current, []))
        peaks[name] = max(peaks.get(name, 0), total)
    peaks["machine"] = max(peaks.get("machine", 0), machine_used_kb())


def write(path, peaks, started):
    with open(path + ".new", "w") as out:
        out.write(f"# peak resident memory, GB, sampled from {started} UTC\n")
        for name in sorted(peaks, key=lambda n: (n == "machine", n)):
            out.write(f"{name:24s} {peaks[name] / 1048576:6.1f}\n")
    os.replace(path + ".new", path)


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("out")
    parser.add_argument("--interval", type=float, default=5.0)
    options = parser.parse_args()
    started = time.strftime("%Y-%m-%d %H:%M", time.gmtime())
    peaks = {}
    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    while not stop:
        sample(peaks)
        write(options.out, peaks, started)
        time.sleep(options.interval)
    write(options.out, peaks, started)
    return 0


if __name__ == "__main__":
    sys.exit(main())
