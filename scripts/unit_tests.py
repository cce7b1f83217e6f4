#!/usr/bin/env python3
# Unit testbench regression

import argparse
import pathlib
import re
import shlex
import subprocess
import sys
import time

ROOT = pathlib.Path(__file__).resolve().parents[1]
UNIT = ROOT / "tb" / "unit"

# benches in the order of the datapath, each with the checker of its record
BENCHES = [
    ("ifft", None),
    ("re_buf", None),
    ("ctx", "ctx_vectors.py"),
    ("window_end", None),
    ("rot", "rot_vectors.py"),
    ("pwr", "pwr_vectors.py"),
    ("cmp", "cmp_vectors.py"),
    ("drift", "drift_vectors.py"),
    ("drift_rate", None),
    ("sleep_crossing", None),
    ("sleep_agree", None),
    ("axi_regs", None),
    ("link_reset", None),
    ("link_block", None),
    ("clk_ctrl", None),
    ("core_reset", None),
    ("clk_abort", None),
]

# benches whose units carry the checks of the top-level bench
BOUND_CHECKS = {"ifft", "re_buf", "pwr", "cmp"}
BOUND_FILES = [ROOT / "tb" / "tb_prs_pkg.sv", ROOT / "tb" / "tb_unit_checks.sv"]

SWITCH_TARGET = 200
PULSE_LIMIT_PS = 400.0


def run(command, log, timeout, cwd):
    start = time.monotonic()
    try:
        with open(log, "w") as out:
            code = subprocess.run(command, stdout=out, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
    except subprocess.TimeoutExpired:
        code = None
    except OSError as error:
        pathlib.Path(log).write_text(f"cannot start: {error}\n")
        code = -1
    return code, time.monotonic() - start


def tail(log, lines=15):
    text = pathlib.Path(log).read_text(errors="replace").splitlines()
    for line in text[-lines:]:
        print(f"    | {line}")


def bench_verdict(code, text, name):
    """Pass only on exit 0 with the bench's own pass line and no failure line."""
    if code is None:
        return False, "timed out"
    if code != 0:
        return False, f"exit code {code}"
    if re.search(rf"^(\S+: )?FAIL\b|^FAIL {name}_tb", text, re.MULTILINE):
        return False, "FAIL line"
    counts = re.findall(rf"{name}_tb: (\d+) passed, (\d+) failed", text)
    if counts:
        passed, failed = map(int, counts[-1])
        if failed or not passed:
            return False, f"{passed} passed, {failed} failed"
        return True, f"{passed} passed"
    if re.search(rf"^PASS {name}_tb$", text, re.MULTILINE):
        return True, "PASS"
    return False, "no result line"


def switch_summary(text):
    """The clock-switch target, checked again from the figures that the bench prints."""
    switches = re.search(r"clk_ctrl_tb: (\d+) clk_sel switches at random phase", text)
    pulses = re.search(r"shortest high pulse ([\d.]+) ps, shortest low pulse ([\d.]+) ps, (\d+) pulses", text)
    if not switches or not pulses:
        return False, "figures missing"
    count = int(switches.group(1))
    high, low = float(pulses.group(1)), float(pulses.group(2))
    ok = count >= SWITCH_TARGET and min(high, low) >= PULSE_LIMIT_PS
    return ok, f"{count} switches, shortest high {high} ps, shortest low {low} ps, {pulses.group(3)} pulses"


def main():
    parser = argparse.ArgumentParser(description="run the unit testbenches and their model comparisons")
    parser.add_argument("--sim", required=True,
                        help="simulator command with {files}, {top}, {seed} and {plusargs} in it")
    parser.add_argument("--rtl", type=pathlib.Path, default=ROOT / "rtl", help="RTL folder")
    parser.add_argument("--out", type=pathlib.Path, required=True, help="build folder")
    parser.add_argument("--seeds", default="1", help="seeds, separated by spaces")
    parser.add_argument("--only", default="", help="benches to run without their _tb, separated by spaces")
    parser.add_argument("--timeout", type=float, default=240.0, help="seconds for one run")
    args = parser.parse_args()

    rtl = args.rtl.resolve()
    out = args.out.resolve()
    out.mkdir(parents=True, exist_ok=True)
    seeds = args.seeds.split()
    only = set(args.only.split())
    unknown = only - {name for name, checker in BENCHES}
    if unknown:
        parser.error(f"no bench named {', '.join(sorted(unknown))} (names drop the _tb)")
    results = []
    started = time.monotonic()

    def record(name, ok, detail, seconds, log=None):
        results.append((name, ok))
        print(f"unit: {name:<24} {'pass' if ok else 'FAIL'}  {detail} ({seconds:.1f} s)", flush=True)
        if not ok and log is not None:
            print(f"    log: {log}")
            tail(log)

    print(f"unit: RTL from {rtl}, seeds {' '.join(seeds)}, build in {out}", flush=True)
    for name, checker in BENCHES:
        if only and name not in only:
            continue
        for seed in seeds:
            folder = out / f"{name}_{seed}"
            folder.mkdir(parents=True, exist_ok=True)
            label = f"{name}_tb seed {seed}"
            plusargs = [f"+seed={seed}"]

            # IFFT vectors, compared with the model as they are made
            if name == "ifft":
                vectors = folder / "vectors"
                log = folder / "ifft_vectors.log"
                code, seconds = run([sys.executable, str(UNIT / "ifft_vectors.py"), "--out", str(vectors),
                                     "--seed", seed], log, args.timeout, folder)
                text = log.read_text(errors="replace")
                ok = code == 0 and "agree with the reference model" in text
                record(f"ifft_vectors seed {seed}", ok, "vectors against the model", seconds, log)
                plusargs.append(f"+vectors={vectors}")

            # file list: package, cell models, then modules found by name
            files = folder / "files.f"
            checks = [str(path) for path in BOUND_FILES] if name in BOUND_CHECKS else []
            files.write_text("\n".join([
                str(rtl / "ibiza_pkg.sv"),
                f"-v {ROOT / 'tb' / 'models' / 'asap7_cells.sv'}",
                f"-y {rtl}",
                f"-y {ROOT / 'tb' / 'models'}",
                "+libext+.sv+.v",
                *checks,
                str(UNIT / f"{name}_tb.sv"),
            ]) + "\n")

            # simulation
            dump = folder / f"{name}_record.txt"
            if checker:
                dump.unlink(missing_ok=True)
                plusargs.append(f"+dump={dump}")
            command = shlex.split(args.sim.format(files=files, top=f"{name}_tb", seed=seed,
                                                  plusargs=" ".join(plusargs)))
            log = folder / "sim.log"
            code, seconds = run(command, log, args.timeout, folder)
            text = log.read_text(errors="replace")
            ok, detail = bench_verdict(code, text, name)
            record(label, ok, detail, seconds, log)

            # clock-switch target
            if name == "clk_ctrl":
                target_ok, detail = switch_summary(text)
                target_ok = target_ok and ok
                print(f"clk_ctrl_tb: {SWITCH_TARGET} source switches at random phase leave no clk_core pulse "
                      f"under {PULSE_LIMIT_PS:.0f} ps: {'pass' if target_ok else 'FAIL'} ({detail})", flush=True)
                results.append((f"clk_ctrl target seed {seed}", target_ok))

            # record against the model
            if checker:
                log = folder / f"{checker[:-3]}.log"
                if dump.exists():
                    code, seconds = run([sys.executable, str(UNIT / checker), str(dump)], log, args.timeout, folder)
                    counts = re.findall(r"^(\d+) passed, (\d+) failed$", log.read_text(errors="replace"),
                                        re.MULTILINE)
                    ok = code == 0 and bool(counts) and counts[-1][1] == "0"
                    detail = "record against the model"
                else:
                    log.write_text(f"no record at {dump}\n")
                    ok, seconds, detail = False, 0.0, "no record"
                record(f"{checker[:-3]} seed {seed}", ok, detail, seconds, log)

    failed = [name for name, ok in results if not ok]
    print(f"unit: {time.monotonic() - started:.1f} s in all")
    if failed:
        print(f"unit: failed: {', '.join(failed)}")
    print(f"{len(results) - len(failed)} passed, {len(failed)} failed")
    return 1 if failed or not results else 0


if __name__ == "__main__":
    sys.exit(main())
