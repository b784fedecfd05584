#!/usr/bin/env python3
import concurrent.futures
import hashlib
import json
import os
import subprocess
import sys
import tempfile

USAGE = """usage: stamp.py [--dry-run] [--cache FILE] --stamp FILE ITEM... [--stamp FILE ITEM...]...

Writes each stamp FILE with the sha256 of its input files, its settings and its tool versions, and
leaves it untouched when that text is the same, so that its date moves only when an input changes.
An ITEM is an input file, a folder (every file below it), --setting NAME=VALUE, or --command COMMAND,
which prints a tool version and must exit 0. An input that cannot be read or a command that fails
makes the run exit 1. What changed is told on standard error. With --dry-run nothing is written, and
the stamps that would change are listed on standard output. The cache FILE keeps the digests of
files that have not changed since."""

HEADER = "# input stamp written by scripts/stamp.py, rewritten only when an input changes"
COMMAND_SECONDS = 120


class StampError(Exception):
    pass


def parse(words):
    options = {"cache": None, "dry_run": False}
    stamps = []
    position = 0

    def value():
        nonlocal position
        position += 1
        if position >= len(words):
            raise StampError(f"{words[position - 1]} needs a value")
        return words[position]

    while position < len(words):
        word = words[position]
        if word in ("-h", "--help"):
            print(USAGE)
            sys.exit(0)
        elif word == "--cache":
            options["cache"] = value()
        elif word == "--dry-run":
            options["dry_run"] = True
        elif word == "--stamp":
            file = value()
            if any(stamp["file"] == file for stamp in stamps):
                raise StampError(f"{file} is given twice")
            stamps.append({"file": file, "settings": [], "commands": [], "inputs": []})
        elif not stamps:
            raise StampError(f"{word} comes before the first --stamp")
        elif word == "--setting":
            stamps[-1]["settings"].append(value())
        elif word == "--command":
            stamps[-1]["commands"].append(value())
        elif word.startswith("--"):
            raise StampError(f"unknown option {word}")
        else:
            stamps[-1]["inputs"].append(word)
        position += 1
    if not stamps:
        raise StampError("no --stamp given")
    return options, stamps


def shown(path):
    full = os.path.abspath(path)
    here = os.getcwd()
    if full.startswith(here + os.sep):
        return os.path.relpath(full, here)
    return full


def raise_error(error):
    raise error


def files_below(folder):
    found = []
    for root, folders, files in os.walk(folder, followlinks=True, onerror=raise_error):
        folders[:] = sorted(name for name in folders if name != "__pycache__")
        found.extend(os.path.join(root, name) for name in sorted(files) if not name.endswith(".pyc"))
    if not found:
        raise StampError(f"{folder}: no files")
    return found


# A digest is reused while the file keeps its inode, size and both change times. The inode change time
# cannot be set back by copying or touching, so a file written since is read again.
class Digests:

    def __init__(self, path):
        self.path = path
        self.known = {}
        self.changed = False
        if path:
            try:
                with open(path) as handle:
                    self.known = json.load(handle)
            except (OSError, ValueError):
                self.known = {}

    def digest(self, path):
        full = os.path.abspath(path)
        try:
            status = os.stat(full)
            key = [status.st_dev, status.st_ino, status.st_size, status.st_mtime_ns, status.st_ctime_ns]
            entry = self.known.get(full)
            if entry and entry[:-1] == key:
                return entry[-1]
            digest = hashlib.sha256()
            with open(full, "rb") as handle:
                for block in iter(lambda: handle.read(1 << 20), b""):
                    digest.update(block)
        except OSError as error:
            raise StampError(f"{path}: {error.strerror}")
        self.known[full] = key + [digest.hexdigest()]
        self.changed = True
        return digest.hexdigest()

    def save(self):
        if self.path and self.changed:
            replace(self.path, json.dumps(self.known, sort_keys=True) + "\n")


def version(command):
    try:
        result = subprocess.run(command, shell=True, stdin=subprocess.DEVNULL, stdout=subprocess.PIPE,
                                stderr=subprocess.STDOUT, text=True, timeout=COMMAND_SECONDS)
    except subprocess.TimeoutExpired:
        raise StampError(f"'{command}' gave no answer within {COMMAND_SECONDS} s")
    text = " | ".join(line.strip() for line in result.stdout.splitlines() if line.strip())
    if result.returncode != 0:
        raise StampError(f"'{command}' exited with {result.returncode}: {text}")
    if not text:
        raise StampError(f"'{command}' printed nothing")
    return text


def entries(stamp, versions, digests):
    found = []
    for setting in stamp["settings"]:
        name, _, value = setting.partition("=")
        found.append((f"setting {name}", value))
    for command in stamp["commands"]:
        outcome = versions[command]
        if isinstance(outcome, StampError):
            raise outcome
        found.append((f"version {command}", outcome))
    for path in stamp["inputs"]:
        if os.path.isdir(path):
            files = files_below(path)
        elif os.path.exists(path):
            files = [path]
        else:
            raise StampError(f"{path}: no such file or folder")
        for name in files:
            found.append((f"file {shown(name)}", digests.digest(name)))
    if not found:
        raise StampError("no inputs")
    return found


def replace(path, text):
    folder = os.path.dirname(path) or "."
    os.makedirs(folder, exist_ok=True)
    with tempfile.NamedTemporaryFile("w", dir=folder, prefix=".stamp.", delete=False) as handle:
        handle.write(text)
    os.chmod(handle.name, 0o644)
    os.replace(handle.name, path)


def old_entries(path):
    try:
        with open(path) as handle:
            lines = handle.read().splitlines()
    except FileNotFoundError:
        return None, None
    text = "\n".join(lines) + "\n"
    old = {}
    for line in lines[1:]:
        key, _, value = line.partition(": ")
        old[key] = value
    return text, old


def write(stamp, found, dry_run):
    text = "\n".join([HEADER] + [f"{key}: {value}" for key, value in found]) + "\n"
    old_text, old = old_entries(stamp)
    if old_text == text:
        return
    if old is not None:
        new = dict(found)
        changed = [key for key in new if old.get(key) != new[key]] + [key for key in old if key not in new]
        listed = ", ".join(changed[:6]) + (f" and {len(changed) - 6} more" if len(changed) > 6 else "")
        print(f"{stamp}: {'would change' if dry_run else 'changed'} {listed or 'layout'}", file=sys.stderr)
    if dry_run:
        print(stamp)
    else:
        replace(stamp, text)


def run(words):
    options, stamps = parse(words)
    commands = sorted({command for stamp in stamps for command in stamp["commands"]})
    versions = {}
    with concurrent.futures.ThreadPoolExecutor(max_workers=8) as pool:
        futures = {command: pool.submit(version, command) for command in commands}
        for command, future in futures.items():
            try:
                versions[command] = future.result()
            except StampError as error:
                versions[command] = error

    digests = Digests(options["cache"])
    failed = 0
    for stamp in stamps:
        try:
            write(stamp["file"], entries(stamp, versions, digests), options["dry_run"])
        except StampError as error:
            print(f"{stamp['file']}: {error}", file=sys.stderr)
            failed += 1
    if not options["dry_run"]:
        digests.save()
    return 1 if failed else 0


def main():
    try:
        return run(sys.argv[1:])
    except StampError as error:
        print(f"stamp.py: {error}", file=sys.stderr)
        return 2


if __name__ == "__main__":
    sys.exit(main())
