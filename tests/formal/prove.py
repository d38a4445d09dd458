import argparse
import difflib
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


class Undecided(Exception):
    pass


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--case", required=True, help="path of the case without extension")
    parser.add_argument("--out", required=True)
    parser.add_argument("--cell", required=True, help="simulation model of the clock gate cell")
    parser.add_argument("--miter", required=True, help="miter of the unit; its top module takes the file's name")
    parser.add_argument("--macro", action="append", default=[], help="macro declared as a black box")
    parser.add_argument("--timeout", type=int, default=1800, help="seconds for the whole case")
    parser.add_argument("--depth", type=int, default=110, help="cycles searched for a counterexample")
    parser.add_argument("--conflicts", type=int, default=30000, help="conflict limit of each SAT call in scorr")
    parser.add_argument("unit", nargs="+", help="RTL files of the unit, top first")
    args = parser.parse_args()

    name = os.path.basename(args.case)
    start = time.time()
    shutil.rmtree(args.out, ignore_errors=True)
    os.makedirs(os.path.join(args.out, "mutant"))
    log = open(os.path.join(args.out, "prove.log"), "w")

    def remaining():
        left = args.timeout - (time.time() - start)
        if left <= 0:
            raise Undecided(f"time-out after {args.timeout} s")
        return left

    # A step of the proof engines may run out of its time and return None; any other step fails then
    def run(command, output, limit=None, engine=False):
        log.write("$ " + " ".join(command) + "\n")
        log.flush()
        limit = min(limit or remaining(), remaining())
        try:
            result = subprocess.run(command, cwd=args.out, stdout=subprocess.PIPE, stderr=subprocess.STDOUT,
                                    text=True, timeout=limit)
        except subprocess.TimeoutExpired:
            if engine:
                return None
            raise Undecided(f"{command[0]} ran out of time ({output})")
        open(os.path.join(args.out, output), "w").write(result.stdout)
        if result.returncode != 0:
            tail = "\n".join(result.stdout.splitlines()[-5:])
            raise Undecided(f"{command[0]} failed ({output}):\n{tail}")
        return result.stdout

    def abc(script, output, limit=None):
        text = run(["yosys-abc", "-c", script], output, limit, engine=True)
        errors = [line for line in (text or "").splitlines()
                  if re.match(r"(Error|Wrong input|Reading .* has failed)", line)
                  and "already combinational" not in line]
        if errors:
            raise Undecided(f"yosys-abc failed ({output})")
        return text

    def read(path):
        return open(path).read() if os.path.exists(path) else None

    try:
        # MUTATED COPY
        # The modules of the unit take a prefix in the copy so that both units elaborate together, and the
        # case's edit is applied to the file it names.
        target = read(args.case + ".file").strip()
        unit = [os.path.abspath(path) for path in args.unit]
        modules = [name for path in args.unit for name in re.findall(r"^module\s+(\w+)", open(path).read(), re.M)]
        if not modules:
            raise Undecided("no module in the files of the unit")
        copies = []
        for path in args.unit:
            text = re.sub(r"\b(" + "|".join(modules) + r")\b", r"mutant_\1", open(path).read())
            copy = os.path.join(args.out, "mutant", "mutant_" + os.path.basename(path))
            open(copy, "w").write(text)
            copies.append(copy)
            if os.path.normpath(path) == os.path.normpath(target):
                edited = subprocess.run(["sed", "-f", os.path.abspath(args.case + ".sed"), copy],
                                        stdout=subprocess.PIPE, text=True, check=True).stdout
                if edited == text:
                    raise Undecided(f"{name}.sed leaves {target} unchanged")
                open(copy, "w").write(edited)
                diff = difflib.unified_diff(text.splitlines(True), edited.splitlines(True), path, target)
                open(os.path.join(args.out, "mutant.diff"), "w").write("".join(diff))
        if not os.path.exists(os.path.join(args.out, "mutant.diff")):
            raise Undecided(f"{target} is not a file of the unit")
        helpers = read(args.case + ".svh")
        if helpers is not None:
            open(os.path.join(args.out, "helpers.svh"), "w").write(helpers)
        # A case with invariants alone has no assumption to prove and runs without constraints
        assumes = helpers is not None and not re.search(r"^\s*assign helper_assumption = 1'b1;", helpers, re.M)
        share = args.case + ".share" if os.path.exists(args.case + ".share") else None

        # HELD INPUTS
        # A line 'INPUT VALUE' of NAME.hold ties an input of the miter to a constant in every cycle. It is an
        # assumption of the case and is named in its result.
        holds = []
        for line in (read(args.case + ".hold") or "").splitlines():
            if line.strip() and not line.startswith("#"):
                if not re.fullmatch(r"\w+ [01]", line.strip()):
                    raise Undecided(f"{name}.hold: cannot read '{line}'")
                holds.append(line.strip().replace(" ", "="))
        top = os.path.splitext(os.path.basename(args.miter))[0]

        # MITERS
        def build(folder, defines, prepare):
            os.makedirs(os.path.join(args.out, folder), exist_ok=True)
            sources = " ".join(f"{a} {os.path.abspath(b)}" for a, b in zip(unit, copies))
            script = "\n".join([
                f"read_verilog -sv {os.path.abspath(args.cell)}"]
                + [f"read_verilog -sv -lib {os.path.abspath(macro)}" for macro in args.macro] + [
                f"read_slang --top {top} --ignore-assertions {defines} -I. {sources} {os.path.abspath(args.miter)}",
                f"hierarchy -top {top} -purge_lib",
                "proc",
                f"add -assert obligation -if compare {top}",
                f"add -assume assumption -if compare {top}",
                "flatten",
                "memory -nomap",
                "memory_map",
                "setundef -zero",
                "dffunmap",
                f"write_rtlil {folder}/flat.il", ""])
            open(os.path.join(args.out, folder, "build.ys"), "w").write(script)
            run(["yosys", "-q", "-l", f"{folder}/build.log", f"{folder}/build.ys"], f"{folder}/build.out")
            text = run([sys.executable, f"{HERE}/prepare_miter.py", f"{folder}/flat.il", f"{folder}/miter.il"]
                       + [f"--hold={hold}" for hold in holds] + prepare, f"{folder}/prepare.out")
            log.write(text)
            for model in ("miter", "check"):
                if os.path.exists(os.path.join(args.out, folder, model + ".il")):
                    aig(folder, model)

        def aig(folder, model):
            remove = "delete t:$assume\ndelete t:$assert c:check_assert %d\n" if model == "check" else ""
            script = (f"read_rtlil {folder}/{model}.il\nhierarchy -top {top}\n{remove}chformal -lower\n"
                      "opt_clean\nopt -full\ntechmap\nopt -fast\nsetundef -zero\nformalff -clk2ff -ff2anyinit\n"
                      f"simplemap\ndffunmap\naigmap\nopt_clean\nstat\nwrite_aiger -zinit {folder}/{model}.aig\n")
            open(os.path.join(args.out, folder, model + "_aig.ys"), "w").write(script)
            run(["yosys", "-q", "-l", f"{folder}/{model}_aig.log", f"{folder}/{model}_aig.ys"],
                f"{folder}/{model}_aig.out")

        defines = "-D HELPERS" if helpers is not None else ""
        prepare = ["--share", os.path.abspath(share), "--share-check", "miter/check.il"] if share else []
        build("miter", defines, prepare)
        steps = [hold.replace("=", " held at ") for hold in holds]

        # SCHEDULE LEMMA
        # The case's assumption is proved on the original unit alone, from the same start.
        if assumes:
            build("lemma", defines + " -D LEMMA", ["--copies", "original"])
            text = abc("read_aiger lemma/miter.aig; fold; strash; print_stats; pdr", "lemma/pdr.log")
            if text is None or "Property proved" not in text:
                raise Undecided("the assumption of the helpers is not proved")
            steps.append("assumption proved by pdr")

        # SHARED NEXT VALUES
        if share:
            text = abc("read_aiger miter/check.aig; strash; comb; cone -O 0 -R 1; strash; iprove",
                       "miter/check.log")
            if text is None or not re.search(r"^UNSATISFIABLE", text, re.M):
                raise Undecided("the shared next values are not shown alike")
            steps.append("shared next values alike")

        # SHALLOW COUNTEREXAMPLES
        text = abc("read_aiger miter/miter.aig; fold; strash; bmc3 -F 12 -T 120", "miter/bmc_shallow.log", 180)
        match = re.search(r"was asserted in frame (\d+)", text or "")
        if match:
            # Frame 0 loads the free state and frame 1 resets, so frame 2 is the first compared cycle
            print(f"{name}: counterexample in cycle {int(match.group(1)) - 1} after reset "
                  f"({'; '.join(steps + ['bmc3'])}; {time.time() - start:.0f} s)")
            return 1
        searched = re.search(r"No output asserted in (\d+) frames", text or "")
        if searched:
            steps.append(f"no counterexample in {int(searched.group(1)) - 2} cycles")

        # INDUCTION
        # Signal correspondence proves the registers of the two copies equal by induction from the
        # shared start; when it leaves none, the compared output is a constant.
        constraint = "-c" if assumes else ""
        text = abc(f"read_aiger miter/miter.aig; strash; print_stats; scorr {constraint} -C {args.conflicts} -v; "
                   "fold; strash; print_stats; write_aiger miter/reduced.aig", "miter/scorr.log")
        if text is None:
            raise Undecided(f"scorr did not finish ({'; '.join(steps)})")
        sizes = re.findall(r"lat = *(\d+) +and = *(\d+)", text)
        if not sizes:
            raise Undecided("no size after scorr")
        latches = int(sizes[-1][0])
        if latches == 0:
            text = abc("read_aiger miter/reduced.aig; strash; iprove", "miter/final.log")
            if text is not None and re.search(r"^UNSATISFIABLE", text, re.M):
                steps.append("scorr leaves no register and a constant output")
                print(f"{name}: proved equal (scorr, 1-step induction; {'; '.join(steps)}; "
                      f"{time.time() - start:.0f} s)")
                return 0
        steps.append(f"scorr leaves {latches} registers")

        # COUNTEREXAMPLE SEARCH
        text = abc(f"read_aiger miter/miter.aig; fold; strash; bmc3 -F {args.depth + 2}", "miter/bmc.log",
                   remaining() / 2)
        match = re.search(r"was asserted in frame (\d+)", text or "")
        if match:
            print(f"{name}: counterexample in cycle {int(match.group(1)) - 1} after reset "
                  f"({'; '.join(steps)}; bmc3; {time.time() - start:.0f} s)")
            return 1
        searched = re.search(r"No output asserted in (\d+) frames", text or "")
        steps.append(f"no counterexample in {int(searched.group(1)) - 2} cycles" if searched
                     else "counterexample search stopped")

        # REACHABILITY ON WHAT IS LEFT
        text = abc("read_aiger miter/reduced.aig; strash; pdr", "miter/pdr.log")
        if text is not None and "Property proved" in text:
            print(f"{name}: proved equal (scorr, then pdr; {'; '.join(steps)}; {time.time() - start:.0f} s)")
            return 0
        match = re.search(r"was asserted in frame (\d+)", text or "")
        if match:
            print(f"{name}: counterexample in cycle {int(match.group(1)) - 1} after reset "
                  f"({'; '.join(steps)}; pdr; {time.time() - start:.0f} s)")
            return 1
        raise Undecided(f"pdr did not decide ({'; '.join(steps)})")
    except Undecided as reason:
        print(f"{name}: undecided, {reason} ({time.time() - start:.0f} s)")
        return 2


if __name__ == "__main__":
    sys.exit(main())
