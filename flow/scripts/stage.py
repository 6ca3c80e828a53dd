#!/usr/bin/env python3
"""Run one stage of the flow unless its inputs' content is unchanged since it last completed.

usage: stage.py STAMPS NAME [--after STAGE ...] [--inputs PATH ...] [--outputs PATH ...] -- COMMAND ...

A stage's key is a SHA-256 over its name, the keys of the stages it follows (--after), the content of every input
file (--inputs, files or folders, paths relative to the checkout) and its command, with the checkout's own path
taken out. When STAMPS/NAME.key holds that key and every output exists, the stage is kept: its outputs are touched,
so that the flow's make, which goes by dates, sees them newer than a checkout laid anew, and the command is not run.
Otherwise the outputs are removed, the command runs, and on success the key is written. A kept stage prints
'stage NAME: kept'; a missing input, a missing stamp of a stage it follows or a failed command stops with an error.
Outputs are paths or glob patterns; a pattern that matches nothing counts as missing.
"""
import glob
import hashlib
import os
import shutil
import subprocess
import sys
import time


def fail(message):
    sys.stderr.write(f"stage.py: {message}\n")
    sys.exit(2)


def parse(argv):
    if "--" not in argv:
        fail("no command after --")
    split = argv.index("--")
    head, command = argv[:split], argv[split + 1:]
    if len(head) < 2 or not command:
        fail("usage: stage.py STAMPS NAME [--after ...] [--inputs ...] [--outputs ...] -- COMMAND ...")
    stamps, name = head[0], head[1]
    lists = {"--after": [], "--inputs": [], "--outputs": []}
    current = None
    for word in head[2:]:
        if word in lists:
            current = lists[word]
        elif current is None:
            fail(f"unexpected argument {word}")
        else:
            current.extend(word.split())
    return stamps, name, lists["--after"], lists["--inputs"], lists["--outputs"], command


def input_files(paths):
    files = []
    for path in paths:
        if os.path.isdir(path):
            for root, _, names in os.walk(path):
                files.extend(os.path.join(root, n) for n in names)
        elif os.path.isfile(path):
            files.append(path)
        else:
            fail(f"input {path} does not exist")
    return sorted(set(files))


def key_of(stamps, name, after, inputs, command, root):
    digest = hashlib.sha256()
    digest.update(f"stage {name}\n".encode())
    for previous in after:
        stamp = os.path.join(stamps, previous + ".key")
        if not os.path.isfile(stamp):
            fail(f"stage {name} follows {previous}, which has not completed")
        digest.update(f"after {previous} {open(stamp).read().strip()}\n".encode())
    for path in input_files(inputs):
        shown = os.path.relpath(os.path.abspath(path), root)
        digest.update(f"input {shown} ".encode())
        with open(path, "rb") as handle:
            digest.update(hashlib.sha256(handle.read()).hexdigest().encode())
        digest.update(b"\n")
    digest.update(("command " + " ".join(command).replace(root, ".") + "\n").encode())
    return digest.hexdigest()


def expand(outputs):
    matched, missing = [], []
    for pattern in outputs:
        found = sorted(glob.glob(pattern))
        if found:
            matched.extend(found)
        else:
            missing.append(pattern)
    return matched, missing


def touch_all(paths):
    for path in paths:
        if os.path.isdir(path):
            for root, _, names in os.walk(path):
                for n in sorted(names):
                    os.utime(os.path.join(root, n))
        os.utime(path)


def remove_all(paths):
    for path in paths:
        if os.path.isdir(path) and not os.path.islink(path):
            shutil.rmtree(path)
        elif os.path.lexists(path):
            os.remove(path)


def main(argv):
    stamps, name, after, inputs, outputs, command = parse(argv)
    root = os.getcwd()
    key = key_of(stamps, name, after, inputs, command, root)
    stamp = os.path.join(stamps, name + ".key")
    matched, missing = expand(outputs)
    if os.path.isfile(stamp) and open(stamp).read().strip() == key and not missing:
        touch_all(matched)
        when = time.strftime("%Y-%m-%d %H:%M", time.localtime(os.path.getmtime(stamp)))
        print(f"stage {name}: kept, inputs unchanged since it completed at {when}")
        return 0
    reason = "no stamp" if not os.path.isfile(stamp) else (
        f"outputs missing: {' '.join(missing)}" if missing and open(stamp).read().strip() == key
        else "inputs changed")
    print(f"stage {name}: runs ({reason})", flush=True)
    if os.path.isfile(stamp):
        os.remove(stamp)
    remove_all(matched)
    started = time.time()
    result = subprocess.run(command)
    if result.returncode != 0:
        print(f"stage {name}: failed ({result.returncode}) after {time.time() - started:.0f} s", flush=True)
        return result.returncode
    matched, missing = expand(outputs)
    if missing:
        print(f"stage {name}: completed without {' '.join(missing)}", flush=True)
        return 1
    os.makedirs(stamps, exist_ok=True)
    with open(stamp, "w") as handle:
        handle.write(key + "\n")
    elapsed = time.time() - started
    with open(os.path.join(stamps, "times.txt"), "a") as handle:
        handle.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {name} {elapsed:.0f} s\n")
    print(f"stage {name}: completed in {elapsed:.0f} s", flush=True)
    return 0


if __name__ == "__main__":
    sys.exit(main(sys.argv[1:]))
