#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[2]
parser = argparse.ArgumentParser()
parser.add_argument("proof", choices=["arbiter", "stream", "event"])
parser.add_argument("--bad", action="store_true")
args = parser.parse_args()
name = args.proof + ("_bad" if args.bad else "")
work = root / "build" / "proof" / name
work.mkdir(parents=True, exist_ok=True)


def yosys(script, log):
    return subprocess.run(["yosys", "-q", "-l", str(work / log), "-p", script], cwd=root,
                          stdout=subprocess.DEVNULL, stderr=subprocess.DEVNULL).returncode


def verdict(passed, note=""):
    print(f"CHECK {name} - - {'PASS' if passed else 'FAIL'}{note}")
    sys.exit(0 if passed else 1)


def prove(steps=12):
    return f"sat -tempinduct -prove-asserts -set-assumes -set-init-zero -maxsteps {steps} -verify"


# --bad gives each proof a change that does reach an output, so that it must fail
if args.proof == "arbiter":
    read = ("read_slang --top slice_sched_arbiter -G COUNT=128 --single-unit --ignore-assertions "
            "rtl/slice_sched_arbiter.sv rtl/slice_sched_group.sv; proc; opt_expr -mux_undef -mux_bool; opt_clean; "
            "wreduce; opt_clean")
    if yosys(f"{read}; write_json {work / 'arbiter.json'}", "read.log") != 0:
        verdict(False, f" (the RTL did not read, see {work / 'read.log'})")

    # the multiplexer of group 0's unmasked search whose select is the request bit
    bit = 5 if args.bad else 13
    module = json.loads((work / "arbiter.json").read_text())["modules"]["slice_sched_arbiter"]
    request = {net: index for index, net in enumerate(module["netnames"]["request"]["bits"])}
    search = set()
    for net_name, net in module["netnames"].items():
        if net_name.startswith("$gen_group[0].gen_used.u_group.lowest."):
            search.update(net["bits"])
    cells = [cell_name for cell_name, cell in module["cells"].items()
             if cell["type"] == "$mux" and cell["connections"]["Y"][0] in search
             and request.get(cell["connections"]["S"][0]) == bit]
    if len(cells) != 1:
        verdict(False, f" ({len(cells)} multiplexers found for request bit {bit})")

    # the mutant's multiplexer is 3 bits wide after wreduce, and its bit 2 stands for bits 3:2 here
    mutate = "; ".join(f"mutate -mode const1 -module gate_arbiter -cell {cells[0]} -port Y -portbit {portbit}"
                       for portbit in (2, 3))
    script = (f"{read}; copy slice_sched_arbiter gate_arbiter; rename slice_sched_arbiter gold_arbiter; {mutate}; "
              f"read_verilog -sv -formal tests/proof/arbiter_equiv.sv; hierarchy -top arbiter_equiv; proc; "
              f"chformal -lower; flatten; opt_clean; {prove()}")
elif args.proof == "event":
    # a reset seen for three edges hides the pulse, and one of two edges lets it reach the hub
    low_cycles = 2 if args.bad else 3
    script = (f"read_slang --single-unit --top event_equiv -G LOW_CYCLES={low_cycles} rtl/sync_bit.sv "
              f"rtl/strip_register.sv rtl/reset_sync.sv rtl/strip_delay.sv rtl/strip_status.sv "
              f"tests/proof/event_equiv.sv; proc; chformal -lower; flatten; opt_clean; "
              f"{prove(24)}")
else:
    # with --bad the word from the macros may differ in every cycle
    harness = root / "tests/proof/stream_equiv.sv"
    if args.bad:
        text = harness.read_text()
        if "assume (gold_data == gate_data);" not in text:
            verdict(False, " (the assumption to leave out is not in the harness)")
        harness = work / "stream_equiv.sv"
        harness.write_text(text.replace("assume (gold_data == gate_data);", ";"))
    script = (f"read_slang --single-unit --top stream_equiv rtl/slice_bufmgr_seq.sv {harness}; proc; "
              f"chformal -lower; flatten; opt_clean; {prove()}")

verdict(yosys(script, "proof.log") == 0, "" if args.bad else f" (log {work / 'proof.log'})")
