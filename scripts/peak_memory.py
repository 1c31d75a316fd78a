"""Run a command and write down its time and the peak resident memory of its processes."""
import os
import resource
import subprocess
import sys
import time

SAMPLE_S = 5
PAGE_KB = os.sysconf("SC_PAGE_SIZE") // 1024


# A sign-off run keeps several tools going at once, and the kernel keeps only each process's own
# peak, which is what /usr/bin/time reports. So the command and all its descendants are summed
# every few seconds. Pages that processes share count once in each, so the sum errs high.
def resident_kb(root):
    children = {}
    for entry in os.listdir("/proc"):
        if not entry.isdigit():
            continue
        try:
            with open(f"/proc/{entry}/stat") as file:
                parent = int(file.read().rsplit(")", 1)[1].split()[1])
        except (OSError, IndexError, ValueError):
            continue
        children.setdefault(parent, []).append(int(entry))
    total = 0
    pending = [root]
    while pending:
        pid = pending.pop()
        pending += children.get(pid, [])
        try:
            with open(f"/proc/{pid}/statm") as file:
                total += int(file.read().split()[1]) * PAGE_KB
        except (OSError, IndexError, ValueError):
            pass
    return total


def gigabytes(kilobytes):
    return f"{kilobytes / 1024 / 1024:.1f} GB"


def main():
    if len(sys.argv) < 4 or sys.argv[2] != "--":
        sys.exit("usage: python3 scripts/peak_memory.py RECORD -- COMMAND [ARGUMENT...]")
    record, command = sys.argv[1], sys.argv[3:]
    started = time.time()
    try:
        process = subprocess.Popen(command)
    except OSError as error:
        sys.exit(f"peak_memory: {error}")
    peak = 0
    while True:
        peak = max(peak, resident_kb(process.pid))
        try:
            process.wait(timeout=SAMPLE_S)
            break
        except subprocess.TimeoutExpired:
            pass
    largest = resource.getrusage(resource.RUSAGE_CHILDREN).ru_maxrss
    seconds = round(time.time() - started)
    with open(record, "w") as file:
        file.write(f"{seconds} s from {time.strftime('%H:%M:%S', time.localtime(started))}, "
                   f"peak {gigabytes(peak)}, largest process {gigabytes(largest)}\n")
    status = process.returncode
    sys.exit(status if status >= 0 else 128 - status)


if __name__ == "__main__":
    main()
