#!/usr/bin/env python3
import argparse
import json
import pathlib
import subprocess
import sys

root = pathlib.Path(__file__).resolve().parents[2]
parser = argparse.ArgumentParser()
parser.add_argument("proof", choices=["arbiter", "stream", "event", "phase", "block", "credit", "wdata"])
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


# The proofs below compare two copies of a unit inside one flattened design. Their netlists are edited in
# JSON between two Yosys runs.
def read_design(script, log):
    if yosys(f"{script}; write_json {work / 'read.json'}", log) != 0:
        verdict(False, f" (the RTL did not read, see {work / log})")
    return json.loads((work / "read.json").read_text())


def write_design(design, name):
    (work / name).write_text(json.dumps(design))
    return f"read_json {work / name}"


def drivers(module):
    driven = {}
    for name, cell in module["cells"].items():
        for port, bits in cell["connections"].items():
            if cell["port_directions"].get(port) == "output":
                for bit in bits:
                    driven[bit] = name
    return driven


def rename_bits(module, rename):
    def renamed(bits):
        return [rename.get(bit, bit) for bit in bits]
    for cell in module["cells"].values():
        cell["connections"] = {port: renamed(bits) for port, bits in cell["connections"].items()}
    for net in module["netnames"].values():
        net["bits"] = renamed(net["bits"])


def assert_equal(module, name, gold_bits, gate_bits):
    module["last_bit"] = module.get("last_bit") or max(
        bit for net in module["netnames"].values() for bit in net["bits"] if isinstance(bit, int))
    module["last_bit"] += 1
    width = f"{len(gold_bits):032b}"
    module["cells"][f"$equal_{name}"] = {
        "hide_name": 1, "type": "$eq", "attributes": {},
        "parameters": {"A_SIGNED": "0" * 32, "A_WIDTH": width, "B_SIGNED": "0" * 32, "B_WIDTH": width,
                       "Y_WIDTH": f"{1:032b}"},
        "port_directions": {"A": "input", "B": "input", "Y": "output"},
        "connections": {"A": gold_bits, "B": gate_bits, "Y": [module["last_bit"]]}}
    module["cells"][f"$assert_{name}"] = {
        "hide_name": 1, "type": "$assert", "attributes": {}, "parameters": {},
        "port_directions": {"A": "input", "EN": "input"},
        "connections": {"A": [module["last_bit"]], "EN": ["1"]}}


# A black-box unit on the gate side gives the gold side's outputs, and its inputs must equal the gold side's
def share_units(design, top):
    boxes = {name for name, module in design["modules"].items() if module["attributes"].get("blackbox")}
    module = design["modules"][top]
    rename = {}
    shared = 0
    for name, cell in list(module["cells"].items()):
        if cell["type"] not in boxes or ".u_gate." not in f".{name}.":
            continue
        gold = module["cells"][name.replace("u_gate", "u_gold", 1)]
        for port, bits in cell["connections"].items():
            if cell["port_directions"][port] == "output":
                rename.update((bit, gold_bit) for bit, gold_bit in zip(bits, gold["connections"][port])
                              if isinstance(bit, int))
            else:
                assert_equal(module, f"input_{shared}", gold["connections"][port], bits)
                shared += 1
        del module["cells"][name]
    rename_bits(module, rename)
    return shared


# A flip-flop behind a clock gate becomes one on the gate's clock with the gate's enable, which is what the
# latch passes at the rising edge. The gate is the latch and AND of the ICG model.
def ungate(module, clock):
    clock_bit = module["netnames"][clock]["bits"][0]
    driven = drivers(module)
    enable = {}
    for name, cell in list(module["cells"].items()):
        if cell["type"] != "$dlatch":
            continue
        latched = cell["connections"]["Q"][0]
        if cell["connections"]["EN"] != [clock_bit] or int(cell["parameters"]["EN_POLARITY"], 2) != 0:
            verdict(False, f" (latch {name} is not a clock gate on {clock})")
        value = cell["connections"]["D"]
        source = module["cells"].get(driven.get(value[0]), {})
        if source.get("type") == "$mux" and source["connections"]["S"] == [clock_bit]:
            value = source["connections"]["A"]
        for gate_name, gate in list(module["cells"].items()):
            if gate["type"] == "$and" and sorted(map(str, gate["connections"]["A"] + gate["connections"]["B"])) \
                    == sorted(map(str, [clock_bit, latched])):
                enable[gate["connections"]["Y"][0]] = value
                del module["cells"][gate_name]
        del module["cells"][name]
    for name, cell in module["cells"].items():
        gated = cell["connections"].get("CLK", [None])[0]
        if cell["type"] == "$dff" and gated in enable:
            cell["type"] = "$dffe"
            cell["parameters"]["EN_POLARITY"] = f"{1:032b}"
            cell["port_directions"]["EN"] = "input"
            cell["connections"]["CLK"] = [clock_bit]
            cell["connections"]["EN"] = enable[gated]
    left = [name for name, cell in module["cells"].items() if cell["connections"].get("CLK", [clock_bit])[0] in enable]
    if left:
        verdict(False, f" ({len(left)} cells still on a gated clock, as {left[0]})")
    return len(enable)


# the multiplexer ahead of a register bit whose other data input is a constant, which the mutant changes
def reset_mux(module, net, index=0):
    bit = module["netnames"][net]["bits"][index]
    driven = drivers(module)
    register = module["cells"][driven[bit]]
    data = register["connections"]["D"][register["connections"]["Q"].index(bit)]
    mux = module["cells"][driven[data]]
    if mux["type"] != "$mux":
        verdict(False, f" (no multiplexer ahead of {net}[{index}])")
    name = driven[data]
    for port in ("A", "B"):
        if all(not isinstance(value, int) for value in mux["connections"][port]):
            return name, port, mux["connections"]["Y"].index(data)
    verdict(False, f" (no constant ahead of {net}[{index}])")


# each memory port of the gate side is checked against the gold side's, and reads give the gold side's data
def share_memories(module):
    ports = {}
    for name, cell in module["cells"].items():
        if cell["type"] in ("$memrd_v2", "$memwr_v2"):
            memory = cell["parameters"]["MEMID"]
            key = (cell["type"], memory.replace("u_gate.", "u_gold.", 1), cell["attributes"].get("src"))
            ports.setdefault(key, {})["gate" if ".u_gate." in f".{memory[1:]}" else "gold"] = name
    rename = {}
    for index, ((kind, memory, src), pair) in enumerate(sorted(ports.items())):
        if set(pair) != {"gold", "gate"}:
            verdict(False, f" (memory port of {memory} at {src} has no pair)")
        gold, gate = module["cells"][pair["gold"]], module["cells"][pair["gate"]]
        for port, bits in gate["connections"].items():
            if gate["port_directions"][port] == "output":
                rename.update(zip(bits, gold["connections"][port]))
            else:
                assert_equal(module, f"memory_{index}_{port}", gold["connections"][port], bits)
        del module["cells"][pair["gate"]]
    rename_bits(module, rename)
    return len(ports)


# every register of the gate side holds the gold side's value
def equal_registers(module):
    pairs = 0
    for name, cell in list(module["cells"].items()):
        if cell["type"] in ("$dff", "$dffe") and ".u_gold." in f".{name.split('$')[-1]}":
            gate = module["cells"].get(name.replace("u_gold.", "u_gate.", 1))
            if gate is None:
                verdict(False, f" (register {name} has no pair)")
            assert_equal(module, f"register_{pairs}", cell["connections"]["Q"], gate["connections"]["Q"])
            pairs += 1
    return pairs


def sby(script, engine, depth=20, multiclock=False):
    if yosys(f"{script}; setundef -zero -init; write_rtlil {work / 'design.il'}", "design.log") != 0:
        verdict(False, f" (the design was not built, see {work / 'design.log'})")
    (work / "proof.sby").write_text(
        f"[options]\nmode prove\ndepth {depth}\nmulticlock {'on' if multiclock else 'off'}\n\n"
        f"[engines]\n{engine}\n\n[script]\nread_rtlil design.il\nprep\n\n[files]\n{work / 'design.il'}\n")
    result = subprocess.run(["sby", "-f", "proof.sby"], cwd=work, stdout=subprocess.DEVNULL,
                            stderr=subprocess.DEVNULL).returncode
    log = work / "proof" / "logfile.txt"
    (work / "proof.log").write_text(log.read_text() if log.exists() else "no log from sby\n")
    return result == 0


def cell_driving(module, net):
    return drivers(module)[module["netnames"][net]["bits"][0]]


units = ("read_slang --single-unit -G VOQS=128 rtl/voq_pkg.sv rtl/macro_models/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv "
         "rtl/clock_gate.sv rtl/sram_*.sv rtl/slice_*.sv --top {}; blackbox {}")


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
elif args.proof == "phase":
    # the bad input resets phase to the unused value 5, which the scheduler never leaves
    design = read_design(
        "read_slang --single-unit --top phase_equiv rtl/voq_pkg.sv rtl/macro_models/*.sv "
        "tb/cells/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/sram_*.sv rtl/slice_credit*.sv rtl/slice_sched*.sv "
        "rtl/slice_hdrq.sv tests/proof/phase_equiv.sv; proc; chformal -lower; "
        "cutpoint t:$memrd_v2 t:$dlatch; opt_clean; cutpoint t:$dff w:clk %co:+[CLK] %d; opt_clean", "read.log")
    cell, port, portbit = reset_mux(design["modules"]["phase_equiv"], "u_gate.phase", 1)
    mutate = "; ".join(f"mutate -mode const1 -module phase_equiv -cell {cell} -port {port} -portbit {portbit + offset}"
                       for offset in ((-1, 1) if args.bad else (0,)))
    script = f"{write_design(design, 'design.json')}; {mutate}; opt_clean; {prove()}"
elif args.proof == "block":
    # one edge of core reset lets the gold strip take a request that slice 4 made before its reset
    low_cycles = 1 if args.bad else 2
    boxes = "slice_classify slice_bufmgr slice_credit slice_sched slice_hdrq slice_tx"
    design = read_design(
        f"{units.format(' --top '.join(boxes.split()), boxes)}; "
        f"read_slang --single-unit -Wno-undefined-param-override --top block_equiv -G LOW_CYCLES={low_cycles} "
        "rtl/voq_pkg.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/sync_bit.sv rtl/reset_sync.sv "
        "rtl/strip_register.sv rtl/strip_config.sv rtl/strip_stage.sv rtl/strip_lane.sv rtl/req_merge.sv "
        "rtl/voq_slice.sv tests/proof/block_equiv.sv; hierarchy -top block_equiv; proc; chformal -lower; opt_clean",
        "read.log")
    module = design["modules"]["block_equiv"]
    share_units(design, "block_equiv")
    ungate(module, "clk")
    read = write_design(design, "design.json")

    # The mutant is not named by depth, so each depth of the east side is mutated under its own value of
    # mutant_depth, which the proof leaves free.
    mutate = []
    for depth in range(1, 8):
        cell, port, portbit = reset_mux(module, "u_gate_config.east_block_at", depth)
        mutate.append(f"mutate -mode const1 -module block_equiv -cell {cell} -port {port} -portbit {portbit} "
                      f"-ctrl mutant_depth 3 {depth}")
    mutate = "; ".join(mutate)
    passed = sby(f"{read}; hierarchy -top block_equiv; cutpoint -blackbox; {mutate}; opt_clean",
                 "smtbmc yices", 16 if args.bad else 4)
    verdict(passed, "" if args.bad else f" (log {work / 'proof.log'})")
elif args.proof == "credit":
    # The next-cell table and the request engine are shared black boxes, as the slices' units are in block. The
    # bad input holds grant_write_positive at 1 instead, at the other input of the same multiplexer, and starts
    # both sides with their clearing done, which a reset and 128 quiet cycles reach, so that its trace is short.
    design = read_design(
        f"{units.format('slice_credit_next --top slice_credit_req', 'slice_credit_next slice_credit_req')}; "
        "read_slang --single-unit -Wno-undefined-param-override --top credit_equiv rtl/voq_pkg.sv "
        "rtl/macro_models/*.sv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/sram_*.sv rtl/slice_credit.sv "
        "rtl/slice_credit_bank.sv rtl/slice_credit_step.sv rtl/slice_sched*.sv tests/proof/credit_equiv.sv; "
        "hierarchy -top credit_equiv; proc; chformal -lower; opt_clean", "read.log")
    module = design["modules"]["credit_equiv"]
    share_units(design, "credit_equiv")
    ungate(module, "clk")
    share_memories(module)
    equal_registers(module)
    cell = cell_driving(module, "u_gate.credit_forward_positive")
    if module["cells"][cell]["type"] != "$mux":
        verdict(False, f" ({cell} ahead of credit_forward_positive is no multiplexer)")
    if args.bad:
        for side in ("u_gold", "u_gate"):
            module["netnames"][f"{side}.sts_ready"]["attributes"]["init"] = "1"
    port = "A" if args.bad else "B"
    passed = sby(f"{write_design(design, 'design.json')}; hierarchy -top credit_equiv; cutpoint -blackbox; "
                 "cutpoint t:$memrd_v2; delete t:$memwr_v2; "
                 f"mutate -mode const1 -module credit_equiv -cell {cell} -port {port} -portbit 0; opt_clean",
                 "smtbmc yices", 12 if args.bad else 4)
    verdict(passed, "" if args.bad else f" (log {work / 'proof.log'})")
elif args.proof == "wdata":
    # the bad input holds capture_wdata itself at 1, so that the write word is taken in every cycle
    design = read_design(
        "read_slang --single-unit --top wdata_equiv tb/cells/ICGx1_ASAP7_75t_R.sv rtl/clock_gate.sv rtl/sync_bit.sv "
        "rtl/strip_register.sv rtl/reset_sync.sv rtl/hub_ahb.sv rtl/hub_register.sv rtl/hub_regs.sv "
        "tests/proof/wdata_equiv.sv; proc; opt_clean", "read.log")
    module = design["modules"]["wdata_equiv"]
    cell = cell_driving(module, "u_gate.capture_wdata")
    driven = drivers(module)
    synced = module["netnames"]["u_gate.ack_synced"]["bits"]
    ports = []
    for port in ("A", "B"):
        operand = module["cells"].get(driven.get(module["cells"][cell]["connections"][port][0]), {})
        if operand.get("type") == "$logic_not" and operand["connections"]["A"] == synced:
            ports.append(port)
    if module["cells"][cell]["type"] != "$and" or len(ports) != 1:
        verdict(False, " (no AND with !ack_synced ahead of capture_wdata)")
    port = "Y" if args.bad else ports[0]
    passed = sby(f"{write_design(design, 'design.json')}; hierarchy -top wdata_equiv; cutpoint w:*.count; "
                 f"mutate -mode const1 -module wdata_equiv -cell {cell} -port {port} -portbit 0; opt_clean",
                 "abc pdr", multiclock=True)
    verdict(passed, "" if args.bad else f" (log {work / 'proof.log'})")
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
