import argparse
import hashlib
import os
import re
import subprocess
import sys

parser = argparse.ArgumentParser()
parser.add_argument("--stamp", required=True)
parser.add_argument("--input", nargs="*", default=[])
parser.add_argument("--output", nargs="*", default=[])
parser.add_argument("command", nargs=argparse.REMAINDER)
args = parser.parse_args()
command = " ".join(args.command[1:] if args.command[:1] == ["--"] else args.command)

# Thread counts and CPU lists change no result, so they are left out of the key.
settled = re.sub(r"(taskset -c \S+|--threads \S+|\b[A-Z_]*(THREADS|CORES)=\S+)", "", command)


def add_file(digest, path):
    digest.update(path.encode() + b"\0")
    with open(path, "rb") as handle:
        for block in iter(lambda: handle.read(1 << 20), b""):
            digest.update(block)


# CONTENT KEY
# The stage reruns when its command or the content of any input differs from its last good run.
digest = hashlib.sha256(settled.encode() + b"\0")
for path in args.input:
    if os.path.isdir(path):
        for folder, _, names in sorted(os.walk(path)):
            for name in sorted(names):
                add_file(digest, os.path.join(folder, name))
    elif os.path.isfile(path):
        add_file(digest, path)
    else:
        sys.exit("stage: input %s is missing" % path)
key = digest.hexdigest()

outputs_there = all(os.path.exists(path) for path in args.output)
if os.path.exists(args.stamp) and open(args.stamp).read().strip() == key and outputs_there:
    print("stage: %s is up to date" % args.stamp)
    sys.exit(0)

if os.path.exists(args.stamp):
    os.remove(args.stamp)
os.makedirs(os.path.dirname(args.stamp) or ".", exist_ok=True)
print("stage: running for %s" % args.stamp, flush=True)
result = subprocess.run(command, shell=True, executable="/bin/bash")
if result.returncode:
    sys.exit("stage: %s failed with exit %d" % (args.stamp, result.returncode))
missing = [path for path in args.output if not os.path.exists(path)]
if missing:
    sys.exit("stage: %s left no %s" % (args.stamp, " ".join(missing)))
with open(args.stamp, "w") as handle:
    handle.write(key + "\n")
