#!/usr/bin/python3
"""Spare hookups on a routed database against the clock report and the netlist checks of spares in use."""

import argparse
import os
import subprocess
import sys
from concurrent.futures import ThreadPoolExecutor

HERE = os.path.dirname(os.path.abspath(__file__))
ROOT = os.path.join(HERE, "..", "..")
HEADER = "instance,cluster,kind,domain,stands_for\n"
FLOPS = ["spare_c04_flop_0,c04,flop,clk,u_sequencer.spare_hook[0]",
         "spare_c04_flop_1,c04,flop,clk,u_sequencer.spare_hook[1]"]
BUFFERS = ["spare_c04_clock_0,c04,clock,clk,", "spare_c04_reset_0,c04,reset,clk,",
           "spare_c04_mux2_0,c04,mux2,,hold of u_sequencer.spare_hook[0]",
           "spare_c04_mux2_1,c04,mux2,,hold of u_sequencer.spare_hook[1]"]

# Case: wiring in hook_spares.tcl, listed spares, and what each check must say. The clock report is judged
# on every case, the reset sources and the spare removal only where a line is given.
CASES = {
    # HOOK_CASE none wires nothing, so the last two cases list spares of the unchanged database.
    "none": ([], "CLOCK REPORT PASS", None, None),
    "good": (FLOPS + BUFFERS, "CLOCK REPORT PASS", "RESET SOURCES PASS", "drop_spares: "),
    "unlisted": (FLOPS[:1] + BUFFERS, "FAIL: 1 spare clock pins on a clock, first spare_c04_flop_1/CLK",
                 "SPARE NOT TIED OFF spare_c04_flop_1", "spare_c04_flop_1: input CLK on spare_c04_clock_0_out"),
    "full_leaf": (FLOPS + BUFFERS, "FAIL: spare_c04_flop_1: clocked from", None, None),
    "trunk": (FLOPS + BUFFERS, "FAIL: spare_c04_clock_0: on the trunk net", None, None),
    "other_cluster": (FLOPS + BUFFERS + ["spare_c05_clock_0,c05,clock,clk,"],
                      "FAIL: spare_c04_flop_1: clocked from spare_c05_clock_0, not a listed clock buffer of c04",
                      None, None),
    "listed_free": (FLOPS + BUFFERS, "FAIL: spare_c04_flop_0: reached from no clock, listed for clk", None, None),
    "wrong_domain": (["spare_c04_clock_0,c04,clock,axil_aclk,"], "listed twice or with domain 'axil_aclk'", None, None),
    "other_reset": (FLOPS + BUFFERS + ["spare_c04_axreset_0,c04,axreset,axil_aclk,"], "CLOCK REPORT PASS",
                    "SPARE RESET spare_c04_flop_1: RESET_B from spare_c04_axreset_0", None),
}


def run_case(name, args):
    listed, clock_line, reset_line, drop_line = CASES[name]
    folder = os.path.join(args.out, name)
    os.makedirs(folder, exist_ok=True)
    used = os.path.join(folder, "spares_used.csv")
    with open(used, "w") as handle:
        handle.write(HEADER + "".join(line + "\n" for line in listed))
    netlist = os.path.join(folder, "hooked.v") if reset_line or drop_line else ""
    env = dict(os.environ, LIB_FILES=" ".join(args.lib), ODB_FILE=args.odb, SDC_FILE=args.sdc,
               SPEF_FILE=args.spef, REPORT_FILE=os.path.join(folder, "clock_report.txt"), HOOK_CASE=name,
               SPARES_USED=used if listed else "", NETLIST_OUT=netlist)
    command = args.pnr.split() + ["-exit", "-no_splash", "-threads", "1", "-log", os.path.join(folder, "run.log"),
                                  os.path.join(HERE, "bad_inputs", "hook_spares.tcl")]
    result = subprocess.run(command, cwd=ROOT, env=env, capture_output=True, text=True)
    output = result.stdout + result.stderr
    lines = [f"{name}: clock report exit {result.returncode}"]
    ok = clock_line in output and (result.returncode == 0) == clock_line.endswith("PASS")
    lines += [f"  {line}" for line in output.splitlines() if line.startswith(("hook spares:", "FAIL", "  spare_c"))]
    lines.append(f"  {'as expected' if ok else 'NOT AS EXPECTED'}: {clock_line}")

    # Netlist checks on the same hookup
    if reset_line:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "reset_sources.py"), netlist,
                                 "--top", args.top, "--clocks", "clk", "axil_aclk", "--case", "scan_mode=0",
                                 "--used", used, "--out", os.path.join(folder, "reset_sources.txt")],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        passed = reset_line.endswith("PASS")
        reset_ok = reset_line in output and (result.returncode == 0) == passed
        lines.append(f"  reset sources exit {result.returncode}, {'as expected' if reset_ok else 'NOT AS EXPECTED'}: "
                     f"{reset_line}")
        lines += [f"    {line}" for line in output.splitlines() if line.startswith(("SPARE", "RESET SOURCES"))]
        ok &= reset_ok
    if drop_line:
        result = subprocess.run([sys.executable, os.path.join(ROOT, "scripts", "drop_spares.py"), netlist, args.top,
                                 os.path.join(folder, "without_spares.v"), "--lef", args.cell_lef, "--used", used],
                                capture_output=True, text=True)
        output = result.stdout + result.stderr
        drop_ok = drop_line in output and (result.returncode == 0) == (name == "good")
        lines.append(f"  spare removal exit {result.returncode}, {'as expected' if drop_ok else 'NOT AS EXPECTED'}")
        lines += [f"    {line}" for line in output.splitlines()[-4:]]
        ok &= drop_ok
    return ok, "\n".join(lines)


def main():
    platform = os.environ.get("PLATFORM_DIR", os.path.join(os.environ.get("FLOW_HOME", ""), "platforms", "ihp-sg13g2"))
    sram = os.path.join(os.environ.get("PDK_ROOT", ""), "ihp-sg13g2", "libs.ref", "sg13g2_sram", "lib")
    parser = argparse.ArgumentParser(description=__doc__)
    parser.add_argument("--pnr", required=True, help="the router's command")
    parser.add_argument("--odb", required=True, help="routed database, read and never written")
    parser.add_argument("--spef", required=True)
    parser.add_argument("--out", required=True, help="folder for each case's list, reports and netlist")
    parser.add_argument("--sdc", default=os.path.join(ROOT, "constraints", "func.sdc"))
    parser.add_argument("--top", default="woolly_srs")
    parser.add_argument("--cell-lef", default=os.path.join(platform, "lef", "sg13g2_stdcell.lef"))
    parser.add_argument("--lib", action="append", help="timing libraries, by default the slow corner's")
    parser.add_argument("--jobs", type=int, default=4)
    parser.add_argument("cases", nargs="*", default=list(CASES))
    args = parser.parse_args()
    args.lib = args.lib or [os.path.join(platform, "lib", "sg13g2_stdcell_slow_1p08V_125C.lib"),
                            os.path.join(sram, "RM_IHPSG13_1P_256x48_c2_bm_bist_slow_1p08V_125C.lib"),
                            os.path.join(sram, "RM_IHPSG13_2P_256x32_c2_bm_bist_slow_1p08V_125C.lib")]
    for path in [args.odb, args.spef, args.sdc, args.cell_lef] + args.lib:
        if not os.path.isfile(path):
            sys.exit(f"SPARE HOOKUP FAIL: cannot run, no file {path}")

    with ThreadPoolExecutor(args.jobs) as pool:
        results = list(pool.map(lambda name: run_case(name, args), args.cases))
    for _, text in results:
        print(text)
    failed = [name for name, (ok, _) in zip(args.cases, results) if not ok]
    print(f"SPARE HOOKUP {'FAIL' if failed else 'PASS'}: {len(args.cases) - len(failed)} of {len(args.cases)} cases "
          f"as expected" + (f", not: {', '.join(failed)}" if failed else ""))
    return 1 if failed else 0


if __name__ == "__main__":
    sys.exit(main())
