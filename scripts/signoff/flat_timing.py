#!/usr/bin/env python3
"""Flat setup and hold across the top and every partition copy."""

import argparse
import os
import re
import shutil
import subprocess
import sys
import time

HERE = os.path.dirname(os.path.abspath(__file__))


def measured(path):
    # Read wall time and peak memory from /usr/bin/time -v
    text = open(path).read() if os.path.isfile(path) else ""
    wall = re.search(r"Elapsed \(wall clock\) time \(h:mm:ss or m:ss\): (\S+)", text)
    memory = re.search(r"Maximum resident set size \(kbytes\): (\d+)", text)
    if not wall or not memory:
        return None
    seconds = 0.0
    for part in wall.group(1).split(":"):
        seconds = seconds * 60 + float(part)
    return seconds, int(memory.group(1)) / 1024 / 1024


def main():
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--out", required=True)
    parser.add_argument("--modes", default="func shift")
    parser.add_argument("--corners", default="SS FF")
    parser.add_argument("--min-slack", type=float, default=0.0, help="ps, setup and hold")
    args = parser.parse_args()
    needed = ["TOP_NETLIST", "PARTITION_NETLIST", "TOP_SPEF", "PARTITION_SPEF", "TOP_SDC", "PARTITION_SDC"]
    needed += [f"FLAT_LIBS_{corner}" for corner in args.corners.split()]
    needed += [f"FLAT_PARTITION_LIB_{corner}" for corner in args.corners.split()]
    missing = [name for name in needed if not os.environ.get(name)]
    if missing:
        print(f"flat_timing: FAIL variables not set: {' '.join(missing)}")
        sys.exit(1)
    os.makedirs(args.out, exist_ok=True)

    # Rename instances that share a net's name, in copies
    levels = {"ingress_cluster": ("TOP_NETLIST", "TOP_SPEF"), "ingress_port": ("PARTITION_NETLIST", "PARTITION_SPEF")}
    environment = dict(os.environ)
    for level, (netlist, spef) in levels.items():
        copies = os.path.join(args.out, "names", level)
        command = [sys.executable, os.path.join(HERE, "name_clashes.py"), "--top", level,
                   "--netlist", os.environ[netlist], "--spef", os.environ[spef], "--out", copies]
        if subprocess.run(command).returncode:
            print(f"flat_timing: FAIL could not prepare the {level} netlist and SPEF")
            sys.exit(1)
        environment[netlist] = os.path.join(copies, os.path.basename(os.environ[netlist]))
        environment[spef] = os.path.join(copies, os.path.basename(os.environ[spef]))

    # Run a copy of the session script, which sta reads as it goes
    script = os.path.join(args.out, "flat_timing.tcl")
    shutil.copyfile(os.path.join(HERE, "flat_timing.tcl"), script)
    reference_script = os.path.join(args.out, "flat_reference.tcl")
    shutil.copyfile(os.path.join(HERE, "flat_reference.tcl"), reference_script)

    # Run one session for each mode and corner
    results = []
    failures = []
    for mode in args.modes.split():
        for corner in args.corners.split():
            tag = f"{mode}_{corner}"
            log = os.path.join(args.out, f"flat_{tag}.log")
            timing = os.path.join(args.out, f"time_{tag}.txt")
            report = os.path.join(args.out, f"timing_{tag}.rpt")
            # Clear this session's figures, so that a failed run leaves none behind
            dumps = [report]
            if mode == "func":
                dumps += [os.path.join(args.out, f"{name}_{corner}.txt") for name in ("clock_pins", "lane_paths")]
            for path in dumps:
                if os.path.exists(path):
                    os.remove(path)
            references = os.path.join(args.out, f"references_{tag}.txt")
            if os.path.exists(references):
                os.remove(references)
            environment.update(FLAT_MODE=mode, FLAT_CORNER=corner, FLAT_OUT=args.out,
                               FLAT_LIBS=os.environ[f"FLAT_LIBS_{corner}"], FLAT_REFERENCES=references,
                               FLAT_PARTITION_LIB=os.environ[f"FLAT_PARTITION_LIB_{corner}"])

            # The registers that the top's own session counts its port budgets from
            reference_log = os.path.join(args.out, f"reference_{tag}.log")
            print(f"flat_timing: reference registers of the top alone, {mode} mode at {corner}, log {reference_log}",
                  flush=True)
            with open(reference_log, "w") as output:
                code = subprocess.run(["sta", "-no_splash", "-exit", reference_script], env=environment,
                                      stdout=output, stderr=subprocess.STDOUT).returncode
            if code or not os.path.isfile(references):
                failures.append(f"{tag}: reference session failed (exit {code}), see {reference_log}")
                results.append((tag, None, (0.0, float("nan"))))
                continue
            for line in open(reference_log):
                if line.startswith("reference: ") and " counts from " in line:
                    print(f"  {line.rstrip()}", flush=True)
            print(f"flat_timing: {mode} mode at {corner}, log {log}", flush=True)
            start = time.time()
            with open(log, "w") as output:
                session = subprocess.Popen(["/usr/bin/time", "-v", "-o", timing, "sta", "-no_splash", "-exit",
                                            script],
                                           env=environment, stdout=subprocess.PIPE, stderr=subprocess.STDOUT, text=True)
                for line in session.stdout:
                    output.write(line)
                    if line.startswith("flat: "):
                        print(f"  {line.rstrip()}", flush=True)
                code = session.wait()
            usage = measured(timing) or (time.time() - start, float("nan"))
            if code or not os.path.isfile(report):
                failures.append(f"{tag}: session failed (exit {code}), see {log}")
                for path in dumps:
                    if os.path.exists(path):
                        os.remove(path)
                results.append((tag, None, usage))
                continue

            # Read the session's figures
            figures = {}
            for line in open(report):
                match = re.match(r"(setup|hold) wns (\S+) tns (\S+)$", line.strip())
                if match:
                    figures[match.group(1)] = (float(match.group(2)), float(match.group(3)))
                elif not line.startswith("flat timing"):
                    failures.append(f"{tag}: unparsed line in {report}: {line.strip()}")
            if set(figures) != {"setup", "hold"}:
                failures.append(f"{tag}: setup or hold missing from {report}")
                results.append((tag, None, usage))
                continue
            for check, (wns, _) in figures.items():
                if wns < args.min_slack:
                    failures.append(f"{tag}: {check} WNS {wns:.2f} ps below {args.min_slack:g} ps")
            results.append((tag, figures, usage))

    # Write the summary
    lines = [f"Flat timing of ingress_cluster with its eight ingress_port copies (ps), limit {args.min_slack:g} ps",
             "",
             f"{'mode/corner':<12} {'setup WNS':>10} {'setup TNS':>12} {'hold WNS':>10} {'hold TNS':>12} "
             f"{'time s':>8} {'memory GB':>10}"]
    for tag, figures, (seconds, memory) in results:
        if figures:
            setup, hold = figures["setup"], figures["hold"]
            lines.append(f"{tag:<12} {setup[0]:>10.2f} {setup[1]:>12.2f} {hold[0]:>10.2f} {hold[1]:>12.2f} "
                         f"{seconds:>8.0f} {memory:>10.2f}")
        else:
            lines.append(f"{tag:<12} {'no result':>10} {'':>12} {'':>10} {'':>12} {seconds:>8.0f} {memory:>10.2f}")
    lines.append("")
    lines += [f"FAIL {failure}" for failure in failures]
    lines.append("flat_timing: FAIL" if failures else "flat_timing: PASS")
    with open(os.path.join(args.out, "flat_timing.rpt"), "w") as summary:
        summary.write("\n".join(lines) + "\n")
    print("\n".join(lines))
    sys.exit(1 if failures else 0)


if __name__ == "__main__":
    main()
