#!/usr/bin/env python3
"""Feed the kit update script bad copies of the installed kit and see each one refused."""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "kit_update.py")
OUTPUTS = ("banned_cells.txt", "dont_use.tcl", "layer_rc.tcl", "rcx_patterns.rules")


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def write(path, text):
    with open(path, "w") as handle:
        handle.write(text)


def group_end(text, start):
    depth = 0
    quoted = False
    for position in range(text.index("{", start), len(text)):
        character = text[position]
        if character == '"':
            quoted = not quoted
        elif not quoted and character == "{":
            depth += 1
        elif not quoted and character == "}":
            depth -= 1
            if depth == 0:
                return position + 1
    raise SystemExit(f"unclosed group at {start}")


def without_cells(text, pattern):
    """Liberty text with every cell whose name matches the pattern cut out."""
    header = re.compile(r"^[ \t]*cell\s*\(\s*\"?(" + pattern + r")\"?\s*\)", re.M)
    removed = 0
    while True:
        match = header.search(text)
        if not match:
            break
        text = text[:match.start()] + text[group_end(text, match.start()):]
        removed += 1
    if removed == 0:
        raise SystemExit(f"no cell matches {pattern}")
    return text


def liberty_subset(flow_home, folder, edit=None):
    """The RVT typical-corner Liberty files, as links, with the one that the edit changes rewritten."""
    source = os.path.join(flow_home, "platforms", "asap7", "lib", "NLDM")
    os.makedirs(folder)
    chosen = [name for name in sorted(os.listdir(source))
              if re.search(r"_RVT_TT_nldm_\w+\.lib(\.gz)?$", name) and "_FAKE" not in name]
    changed = 0
    for name in chosen:
        path = os.path.join(source, name)
        if edit:
            text = read(path)
            try:
                new_text = edit(text)
            except SystemExit:
                new_text = text
            if new_text != text:
                write(os.path.join(folder, re.sub(r"\.gz$", "", name)), new_text)
                changed += 1
                continue
        os.symlink(path, os.path.join(folder, name))
    if edit and changed == 0:
        raise SystemExit(f"{folder}: the edit changed no Liberty file")
    return folder


def edited_copy(source, target, edit):
    text = read(source)
    new_text = edit(text)
    if new_text == text:
        raise SystemExit(f"{target}: the edit changed nothing")
    write(target, new_text)
    return target


def without_metal(text, metal):
    """Rules text without any table of one metal."""
    kept = []
    dropping = False
    for line in text.split("\n"):
        heading = re.match(r"^Metal (\d+) ", line)
        if heading:
            dropping = int(heading.group(1)) == metal
        elif line.startswith("END DensityModel"):
            dropping = False
        if not dropping:
            kept.append(line)
    return "\n".join(kept)


def bad_function(text):
    return re.sub(r'(cell \(XOR2x1_ASAP7_75t_R\).*?function : ")[^"]*"', r'\1(A * !B) + (!A * B"', text, count=1,
                  flags=re.S)


CASES = [
    ("liberty_good", "none", None, None),
    ("liberty_no_xnor", "lib", lambda text: without_cells(text, r"XNOR2\w*"), "RVT TT: no two-input XNOR cell"),
    ("liberty_no_x1", "lib", lambda text: without_cells(text, r"XOR2x1_\w*"),
     "RVT TT: two-input XOR family XOR2 has no x1 drive"),
    ("liberty_no_clock_gate", "lib", lambda text: without_cells(text, r"ICG\w*"), "RVT TT: no clock gate"),
    ("liberty_bad_function", "lib", bad_function, "cell XOR2x1_ASAP7_75t_R: cannot evaluate function"),
    ("rules_no_metal5", "rules", lambda text: without_metal(text, 5), "no capacitance table for metal 5"),
    ("rules_bad_count", "rules", lambda text: text.replace("DIST count 12 width", "DIST count 13 width", 1),
     "declares 13 rows and has 12"),
    ("rules_unparsed", "rules", lambda text: text.replace("Metal 3 OVER 0\n", "Metal 3 OVER 0\nSIDEWALL 1\n", 1),
     "cannot parse 'SIDEWALL 1'"),
    ("setrc_no_m4", "setrc", lambda text: re.sub(r"^set_layer_rc -layer M4 .*\n", "", text, flags=re.M),
     "no set_layer_rc capacitance for M4"),
    ("setrc_unparsed", "setrc", lambda text: text + "set_layer_rc -layer M3 -capacitance [expr 0.2]\n",
     "cannot parse 'set_layer_rc -layer M3 -capacitance [expr 0.2]'"),
]


def run_case(name, kind, edit, expected, flow_home, work):
    folder = os.path.join(work, name)
    shutil.rmtree(folder, ignore_errors=True)
    os.makedirs(folder)
    platform = os.path.join(flow_home, "platforms", "asap7")
    inputs = {
        "--lib-dir": liberty_subset(flow_home, os.path.join(folder, "lib"), edit if kind == "lib" else None),
        "--rules": os.path.join(platform, "rcx_patterns.rules"),
        "--setrc": os.path.join(platform, "setRC.tcl"),
    }
    if kind == "rules":
        inputs["--rules"] = edited_copy(inputs["--rules"], os.path.join(folder, "rcx_patterns.rules"), edit)
    if kind == "setrc":
        inputs["--setrc"] = edited_copy(inputs["--setrc"], os.path.join(folder, "setRC.tcl"), edit)
    out = os.path.join(folder, "out")
    command = [sys.executable, SCRIPT, "--flow-home", flow_home, "--out", out]
    for option, value in inputs.items():
        command += [option, value]
    result = subprocess.run(command, capture_output=True, text=True, timeout=600)
    message = (result.stderr.strip().splitlines() or [""])[-1]
    written = [output for output in OUTPUTS if os.path.exists(os.path.join(out, output))]
    if expected is None:
        if result.returncode == 0 and len(written) == len(OUTPUTS):
            return True, "accepted"
        return False, f"refused a good copy (exit {result.returncode}): {message}"
    if result.returncode == 1 and expected in message and not written:
        return True, message
    return False, f"exit {result.returncode}, wrote {written or 'nothing'}, said: {message or result.stdout[-200:]}"


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", default="build/kit_cases")
    arguments = parser.parse_args()

    passed = failed = 0
    for name, kind, edit, expected in CASES:
        try:
            good, text = run_case(name, kind, edit, expected, arguments.flow_home, arguments.work)
        except (OSError, SystemExit, subprocess.TimeoutExpired) as error:
            good, text = False, f"could not run: {error}"
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
