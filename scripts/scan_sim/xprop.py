import argparse
import re
import subprocess
import sys
from pathlib import Path


def run(command, log, timeout=None):
    with open(log, "w") as output:
        try:
            return subprocess.run(command, stdout=output, stderr=subprocess.STDOUT, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            output.write(f"\ntimed out after {timeout} s\n")
            return None


def rejected_files(log):
    files = {}
    for line in Path(log).read_text().splitlines():
        match = re.match(r"^(\S+\.sv):\d+: (?:error|sorry): (.*)", line)
        if match and "error" in line.split(":", 3)[2]:
            message = re.sub(r"\(`.*'\)", "(...)", match.group(2)).split(": ")[0]
            files.setdefault(match.group(1), set()).add(message)
    return files


def main():
    parser = argparse.ArgumentParser(description="Four-state reset simulation of the RTL in Icarus")
    parser.add_argument("--top", default="stibnite_cor")
    parser.add_argument("--rtl", nargs="+", required=True, help="RTL files, the package first")
    parser.add_argument("--models", nargs="+", default=[], help="SRAM and clock gate models")
    parser.add_argument("--liberty", nargs="+", default=[], help="views that declare the modelled cells")
    parser.add_argument("--bench", nargs="+", required=True, help="bench files, its top first")
    parser.add_argument("--work", required=True)
    parser.add_argument("--timeout", type=int, default=600)
    args = parser.parse_args()

    work = Path(args.work)
    work.mkdir(parents=True, exist_ok=True)
    bench_top = Path(args.bench[0]).stem
    roots = [bench_top] + [Path(path).stem for path in args.bench[1:]]
    root_flags = [flag for root in roots for flag in ("-s", root)]
    program = work / "xprop.vvp"

    # RTL AS WRITTEN
    design = list(args.rtl)
    status = run(["iverilog", "-g2012", "-o", str(program), *root_flags, *args.bench, *design, *args.models],
                 work / "compile_rtl.log")
    if status != 0:
        # Icarus rejects some RTL constructs that Yosys and Verilator take. The design is then
        # simulated as Yosys elaborates it, with processes and memories kept as behaviour, so
        # unknowns still travel as four-state values.
        rejected = rejected_files(work / "compile_rtl.log")
        print(f"xprop: Icarus cannot compile {len(rejected)} of {len(args.rtl)} RTL files, see {work / 'compile_rtl.log'}")
        for path, messages in sorted(rejected.items()):
            print(f"  {path}: {'; '.join(sorted(messages))}")
        elaborated = work / "elaborated.v"
        libraries = "; ".join(f"read_liberty -lib {path}" for path in args.liberty)
        script = (f"{libraries}; read_slang --top {args.top} --keep-hierarchy --ignore-assertions {' '.join(args.rtl)}; "
                  f"hierarchy -check -top {args.top}; proc; bwmuxmap; opt_clean; write_verilog -noattr {elaborated}")
        if run(["yosys", "-q", "-p", script], work / "elaborate.log") != 0:
            print(f"xprop: Yosys could not elaborate the RTL, see {work / 'elaborate.log'}")
            print("XPROP FAIL")
            sys.exit(1)
        print(f"xprop: simulating the Yosys elaboration of the RTL, {elaborated}")
        design = [str(elaborated)]
        status = run(["iverilog", "-g2012", "-o", str(program), *root_flags, *args.bench, *design, *args.models],
                     work / "compile.log")
        if status != 0:
            print(f"xprop: Icarus cannot compile the elaboration either, see {work / 'compile.log'}")
            print("XPROP FAIL")
            sys.exit(1)

    # SIMULATION
    log = work / "run.log"
    status = run(["vvp", "-n", str(program)], log, timeout=args.timeout)
    lines = [line for line in log.read_text().splitlines() if line.strip()]
    for line in lines:
        if "$finish" not in line:
            print(line)
    if status != 0 or not any(line == "XPROP PASS" for line in lines):
        print("XPROP FAIL" if status == 0 else f"XPROP FAIL: the simulation stopped ({status}), see {log}")
        sys.exit(1)


if __name__ == "__main__":
    main()
