# Timed step of the hand-off views

import subprocess
import sys
import time

title, log_path = sys.argv[1:3]
command = sys.argv[3:]
print(f"views: {title}", flush=True)
start = time.monotonic()
with open(log_path, "w") as log:
    status = subprocess.call(command, stdout=log, stderr=subprocess.STDOUT)
elapsed = time.monotonic() - start

# Show the results that the step printed
with open(log_path, errors="replace") as log:
    lines = log.read().splitlines()
results = [line for line in lines if line.startswith(("PASS ", "FAIL ", "READ-BACK ", "PIN ORDER "))]
for line in results:
    print(f"    {line}")

# Stop on a failure, with the end of the log where the step printed no result
if status != 0:
    if not any(line.startswith("FAIL ") for line in results):
        for line in lines[-15:]:
            print(f"    {line}")
    print(f"views: {title} FAILED with status {status} after {elapsed:.0f} s, log in {log_path}", flush=True)
    sys.exit(1)
print(f"views: {title} done in {elapsed:.0f} s", flush=True)
