#!/usr/bin/env python3
"""Feed the leakage script small DEFs and copies of the kit's SS Liberty, and see the bad ones refused.

Each bad DEF or Liberty must end in exit status 2 with 'ERROR cannot measure:'
and the expected reason; a missed saving must end in 1 with a FAIL line. Two
good inputs must be measured (exit 0), one of them with a cell that has only
state-dependent leakage groups, which the report must name.
"""

import argparse
import gzip
import os
import re
import shutil
import subprocess
import sys

ROOT = os.path.join(os.path.dirname(os.path.abspath(__file__)), "..", "..")
SCRIPT = os.path.join(ROOT, "scripts", "leakage.py")

COMPONENTS = [
    ("r0", "SDFHx1_ASAP7_75t_R"),
    ("g0", "ICGx1_ASAP7_75t_R"),
    ("b0", "BUFx4_ASAP7_75t_SL"),
    ("i0", "INVx1_ASAP7_75t_L"),
    ("a0", "AND2x2_ASAP7_75t_R"),
    ("m0", "fakeram7_64x21"),
    ("f0", "FILLER_ASAP7_75t_R"),
    ("d0", "DECAPx2_ASAP7_75t_R"),
    ("t0", "TAPCELL_ASAP7_75t_L"),
]
NETS = [
    "- clk ( PIN clk ) ( g0 CLK ) + USE CLOCK ;",
    "- gclk ( g0 GCLK ) ( b0 A ) + USE CLOCK ;",
    "- gclk_buf ( b0 Y ) ( r0 CLK ) ( m0 clk ) + USE CLOCK\n      + ROUTED M2 ( 100 200 ) ( 300 * ) ;",
    "- n1 ( i0 Y ) ( a0 A ) + USE SIGNAL ;",
    "- n2 ( a0 Y ) ( r0 D ) ( PIN out ) + USE SIGNAL ;",
]


def small_def(components=COMPONENTS, declared=None, nets=NETS):
    lines = ["VERSION 5.8 ;", "DESIGN tiny ;", "UNITS DISTANCE MICRONS 1000 ;", "DIEAREA ( 0 0 ) ( 10000 10000 ) ;",
             f"COMPONENTS {len(components) if declared is None else declared} ;"]
    lines += [f"    - {name} {master} + PLACED ( {540 * index} 0 ) N ;"
              for index, (name, master) in enumerate(components)]
    lines += ["END COMPONENTS", f"NETS {len(nets)} ;"] + [f"    {net}" for net in nets] + ["END NETS", "END DESIGN", ""]
    return "\n".join(lines)


def liberty_files(lib_dir):
    files = []
    for vt in ("LVT", "RVT", "SLVT"):
        files += [f"asap7sc7p5t_INVBUF_{vt}_SS_nldm_220122.lib.gz", f"asap7sc7p5t_SIMPLE_{vt}_SS_nldm_211120.lib.gz",
                  f"asap7sc7p5t_SEQ_{vt}_SS_nldm_220123.lib"]
    return [os.path.join(lib_dir, name) for name in files + ["fakeregfile_32x46.lib", "fakeram7_64x21.lib"]]


def read(path):
    opener = gzip.open if path.endswith(".gz") else open
    with opener(path, "rt") as handle:
        return handle.read()


def cell_block(text, cell):
    """Start and end of one cell group."""
    start = text.index(f"cell ({cell})")
    depth = 0
    for position in range(text.index("{", start), len(text)):
        if text[position] == "{":
            depth += 1
        elif text[position] == "}":
            depth -= 1
            if depth == 0:
                return start, position + 1
    raise SystemExit(f"unclosed cell {cell}")


def edit_cell(text, cell, edit):
    start, end = cell_block(text, cell)
    new_block = edit(text[start:end])
    if new_block == text[start:end]:
        raise SystemExit(f"the edit changed nothing in cell {cell}")
    return text[:start] + new_block + text[end:]


def without_plain_groups(block):
    """The cell without its leakage_power groups that have no when."""
    return re.sub(r"\n\s*leakage_power \(\) \{(?:(?!when)[^{}])*\}", "", block)


def without_any_groups(block):
    return re.sub(r"\n\s*leakage_power \(\) \{[^{}]*\}", "", block)


def replaced(files, original, new_path):
    return [new_path if os.path.basename(path) == original else path for path in files]


def build_cases(lib_dir, work):
    files = liberty_files(lib_dir)
    invbuf = "asap7sc7p5t_INVBUF_LVT_SS_nldm_220122.lib.gz"
    seq = "asap7sc7p5t_SEQ_RVT_SS_nldm_220123.lib"

    def write(name, text):
        path = os.path.join(work, name)
        with open(path, "w") as handle:
            handle.write(text)
        return path

    good = write("good.def", small_def())
    text = read(os.path.join(lib_dir, invbuf))
    state_only = write("state_only.lib", edit_cell(text, "INVx1_ASAP7_75t_L", without_plain_groups))
    no_figure = write("no_figure.lib", edit_cell(text, "INVx1_ASAP7_75t_L", without_any_groups))
    with open(os.path.join(lib_dir, invbuf), "rb") as handle:
        data = handle.read()
    cut_gz = os.path.join(work, "cut.lib.gz")
    with open(cut_gz, "wb") as handle:
        handle.write(data[: len(data) // 2])
    seq_text = read(os.path.join(lib_dir, seq))
    cut_seq = write("cut_seq.lib", seq_text[: len(seq_text) // 2])
    unknown = write("unknown_master.def", small_def([(name, "FOOx1_ASAP7_75t_R" if name == "a0" else master)
                                                     for name, master in COMPONENTS]))
    sram = write("sram_flavour.def", small_def([(name, "INVx1_ASAP7_75t_SRAM" if name == "i0" else master)
                                               for name, master in COMPONENTS]))
    truncated = small_def()
    truncated = write("truncated.def", truncated[: truncated.index("    - a0")])
    mismatch = write("count_mismatch.def", small_def(declared=len(COMPONENTS) + 1))
    no_components = write("no_components.def", re.sub(r"COMPONENTS.*END COMPONENTS\n", "", small_def(), flags=re.S))
    bad_clock = write("clock_net_unknown_instance.def",
                      small_def(nets=NETS[:1] + ["- gclk ( g0 GCLK ) ( x9 A ) + USE CLOCK ;"] + NETS[2:]))
    slower = write("swapped.def", small_def([(name, "BUFx4_ASAP7_75t_R" if name == "b0" else master)
                                             for name, master in COMPONENTS]))
    without_macro_lib = [path for path in files if not path.endswith("fakeram7_64x21.lib")]
    return [
        # name, designs, liberty files, extra options, exit status, text the output must hold
        ("good", [good], files, [], 0, r"clock tree\s+2\s"),
        ("state_only_groups", [good], replaced(files, invbuf, state_only), [], 0,
         r"no state-independent group in state_only.lib, the mean of their state groups is taken, "
         r"state mean \(VDD, VSS\): INVx1_ASAP7_75t_L"),
        ("cell_without_figure", [good], replaced(files, invbuf, no_figure), [], 2,
         r"Liberty cell INVx1_ASAP7_75t_L \(\S+no_figure.lib\) has no leakage figure"),
        ("liberty_gz_cut", [good], replaced(files, invbuf, cut_gz), [], 2, r"cut.lib.gz: bad gzip data"),
        ("liberty_cut", [good], replaced(files, seq, cut_seq), [], 2, r"cut_seq.lib: unbalanced braces"),
        ("macro_without_liberty", [good], without_macro_lib, [], 2, r"SS: no Liberty cell fakeram7_64x21"),
        ("unknown_master", [unknown], files, [], 2, r"SS: no Liberty cell FOOx1_ASAP7_75t_R"),
        ("sram_flavour", [sram], files, [], 2, r"INVx1_ASAP7_75t_SRAM is of no Vt flavour"),
        ("def_truncated", [truncated], files, [], 2, r"truncated.def: no END DESIGN"),
        ("def_count_mismatch", [mismatch], files, [], 2, r"COMPONENTS declares 10 and lists 9"),
        ("def_no_components", [no_components], files, [], 2, r"no COMPONENTS section"),
        ("clock_net_unknown_instance", [bad_clock], files, [], 2, r"clock net gclk connects x9"),
        ("saving_missed", [good, good], files, ["--min-saving", "1", "--corner", "SS"], 1,
         r"(?m)^FAIL standard-cell leakage: .* saving 0.00% \(bar 1%\)$"),
        ("saving_met", [good, slower], files, ["--min-saving", "1", "--corner", "SS"], 0,
         r"(?m)^PASS standard-cell leakage: "),
    ]


def run_case(designs, files, options, status, expected):
    command = [sys.executable, SCRIPT]
    for index, path in enumerate(designs):
        command += ["--design", f"d{index}={path}"]
    command += ["--liberty", "SS=" + ",".join(files)] + options
    result = subprocess.run(command, capture_output=True, text=True, timeout=300)
    output = result.stdout + result.stderr
    last = (output.strip().splitlines() or [""])[-1]
    if result.returncode != status:
        return False, f"exit {result.returncode}, expected {status}: {last}"
    if status == 2 and not output.startswith("ERROR cannot measure: "):
        return False, f"exit 2 without 'ERROR cannot measure:': {last}"
    if not re.search(expected, output):
        return False, f"exit {status}, but no '{expected}' in: {last}"
    return True, last if status else f"measured, found '{expected}'"


def main():
    parser = argparse.ArgumentParser(description=__doc__, formatter_class=argparse.RawDescriptionHelpFormatter)
    parser.add_argument("--flow-home", default=os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
    parser.add_argument("--work", default="build/leakage_cases")
    arguments = parser.parse_args()

    shutil.rmtree(arguments.work, ignore_errors=True)
    os.makedirs(arguments.work)
    lib_dir = os.path.join(arguments.flow_home, "platforms", "asap7", "lib", "NLDM")
    passed = failed = 0
    for name, designs, files, options, status, expected in build_cases(lib_dir, arguments.work):
        try:
            good, text = run_case(designs, files, options, status, expected)
        except (OSError, subprocess.TimeoutExpired) as error:
            good, text = False, f"could not run: {error}"
        print(f"{'PASS' if good else 'FAIL'} {name}: {text}")
        passed += good
        failed += not good
    print(f"{passed} passed, {failed} failed")
    return 0 if failed == 0 else 1


if __name__ == "__main__":
    sys.exit(main())
