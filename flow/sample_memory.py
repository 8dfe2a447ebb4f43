#!/usr/bin/env python3
"""Sample the machine's memory in use while make signoff runs.

Usage: sample_memory.py OUT.tsv [SECONDS]

Every SECONDS (default 5) it appends one line to OUT.tsv: seconds since
start, memory in use (MemTotal - MemAvailable from /proc/meminfo, GB) and
the one-minute load average. It stops on SIGTERM or SIGINT.
'sample_memory.py --peak OUT.tsv' prints the
peak and the time it was reached; a file with no sample fails.
"""
import signal
import sys
import time


def meminfo():
    values = {}
    with open("/proc/meminfo") as handle:
        for line in handle:
            key, rest = line.split(":", 1)
            values[key] = int(rest.split()[0])  # kB
    return values["MemTotal"], values["MemAvailable"]


def peak(path):
    best = None
    rows = 0
    with open(path) as handle:
        for line in handle:
            if line.startswith("#"):
                continue
            fields = line.split()
            if len(fields) != 4:
                sys.exit(f"sample_memory: unparsed line in {path}: {line.rstrip()}")
            seconds, used, total, load = float(fields[0]), float(fields[1]), float(fields[2]), fields[3]
            rows += 1
            if best is None or used > best[1]:
                best = (seconds, used, total)
    if best is None:
        sys.exit(f"sample_memory: no sample in {path}")
    print(f"peak memory in use {best[1]:.1f} GB of {best[2]:.1f} GB at {best[0]:.0f} s "
          f"({rows} samples)")


def sample(path, interval):
    stop = []
    signal.signal(signal.SIGTERM, lambda *_: stop.append(1))
    signal.signal(signal.SIGINT, lambda *_: stop.append(1))
    start = time.time()
    with open(path, "w") as handle:
        handle.write("# seconds  used_GB  total_GB  load1\n")
        while not stop:
            total, available = meminfo()
            with open("/proc/loadavg") as load:
                load1 = load.read().split()[0]
            handle.write(f"{time.time() - start:.0f} {(total - available) / 1048576:.2f} "
                         f"{total / 1048576:.2f} {load1}\n")
            handle.flush()
            for _ in range(int(interval * 10)):
                if stop:
                    break
                time.sleep(0.1)


def main():
    if len(sys.argv) == 3 and sys.argv[1] == "--peak":
        peak(sys.argv[2])
    elif len(sys.argv) in (2, 3) and not sys.argv[1].startswith("-"):
        sample(sys.argv[1], float(sys.argv[2]) if len(sys.argv) == 3 else 5.0)
    else:
        sys.exit(__doc__)


if __name__ == "__main__":
    main()
