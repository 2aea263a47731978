"""Runs one flow stage when the content of its inputs has changed, and logs and times it."""
import argparse
import hashlib
import os
import subprocess
import sys
import time


def digest(paths, values):
    total = hashlib.sha256()
    for value in values:
        total.update(f"value {value}\n".encode())
    for path in paths:
        files = [path]
        if os.path.isdir(path):
            files = sorted(os.path.join(root, name) for root, _, names in os.walk(path) for name in names)
        for name in files:
            total.update(f"file {name}\n".encode())
            with open(name, "rb") as handle:
                total.update(hashlib.sha256(handle.read()).digest())
    return total.hexdigest()


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("name")
    parser.add_argument("--dir", required=True, help="build folder of the flow")
    parser.add_argument("--inputs", nargs="*", default=[])
    parser.add_argument("--after", nargs="*", default=[], help="stages whose results this one reads")
    parser.add_argument("--values", nargs="*", default=[], help="settings that are no files")
    parser.add_argument("--outputs", nargs="*", default=[])
    words = sys.argv[1:]
    if "--" not in words:
        sys.exit("stage: give the command after --")
    split = words.index("--")
    arguments = parser.parse_args(words[:split])
    command = words[split + 1 :]

    stamps = os.path.join(arguments.dir, "stamps")
    logs = os.path.join(arguments.dir, "logs")
    os.makedirs(stamps, exist_ok=True)
    os.makedirs(logs, exist_ok=True)
    stamp = os.path.join(stamps, arguments.name + ".sha256")
    upstream = [os.path.join(stamps, name + ".sha256") for name in arguments.after]
    for path in upstream:
        if not os.path.exists(path):
            sys.exit(f"stage {arguments.name}: {path} is missing, run that stage first")
    values = arguments.values + [" ".join(command)]
    wanted = digest(sorted(arguments.inputs) + upstream, values)

    current = open(stamp).read().strip() if os.path.exists(stamp) else ""
    if current == wanted and all(os.path.exists(path) for path in arguments.outputs):
        print(f"stage {arguments.name}: up to date")
        return
    if os.path.exists(stamp):
        os.remove(stamp)

    log = os.path.join(logs, arguments.name + ".log")
    print(f"stage {arguments.name}: running, log in {log}", flush=True)
    start = time.time()
    with open(log, "w") as handle:
        handle.write("# " + " ".join(command) + "\n")
        handle.flush()
        result = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT)
    seconds = time.time() - start
    with open(os.path.join(logs, "times.txt"), "a") as handle:
        handle.write(f"{time.strftime('%Y-%m-%d %H:%M:%S')} {arguments.name} {seconds:.1f} s exit {result.returncode}\n")
    if result.returncode != 0:
        subprocess.run(["tail", "-n", "30", log])
        sys.exit(f"stage {arguments.name}: failed after {seconds:.0f} s, see {log}")
    missing = [path for path in arguments.outputs if not os.path.exists(path)]
    if missing:
        sys.exit(f"stage {arguments.name}: no {' '.join(missing)}")
    with open(stamp, "w") as handle:
        handle.write(wanted + "\n")
    print(f"stage {arguments.name}: done in {seconds:.0f} s")


if __name__ == "__main__":
    main()
