# ==============================================================================
# scan_shift.py : scan shift simulation of a placed netlist
# ==============================================================================

import argparse
import json
import os
import random
import re
import shutil
import subprocess
import sys
import time
from concurrent.futures import ThreadPoolExecutor
from pathlib import Path

ROOT        = Path(__file__).resolve().parent.parent
FLOW_HOME   = Path(os.environ.get("FLOW_HOME", "/opt/orfs/flow"))
KIT_MODELS  = FLOW_HOME / "platforms/asap7/verilog/stdcell"
MEMORIES    = ["fakeregfile_128x64", "fakeram7_128x64", "fakeram_256x64"]

# Shift settings
SHIFT_PERIOD_NS = 10
TAIL_BITS       = 256
SEED            = 7

# Time-outs in seconds
EXTRACT_TIMEOUT = 1800
SIM_TIMEOUT     = 7200

SCAN_FLOP = re.compile(r"^SDF")
ANY_FLOP  = re.compile(r"^(SDF|DFF)")
REPEATER  = re.compile(r"^(BUF|INV|HB)\w*_ASAP7")

# Spare cells
SPARE_NAME = re.compile(r"spare_\d+_\d+")
SPARE_TIE  = re.compile(r"spare_\d+_tie0")
TIE_LOW    = re.compile(r"^TIELO\w*_ASAP7")


class ScanError(Exception):
    pass


# ==============================================================================
# Database side, run under openroad -python
# ==============================================================================

def output_net(inst):
    for term in inst.getITerms():
        if term.isOutputSignal():
            return term.getNet()
    return None


# Scan loads of a net, looked for through buffers and inverters
def scan_loads(net, depth=0):
    loads = []
    if net is None or depth > 16:
        return loads
    for term in net.getBTerms():
        if re.fullmatch(r"scan_out\[\d+\]", term.getName()):
            loads.append({"kind": "port", "name": term.getName(), "inverters": 0, "buffers": 0})
    for term in net.getITerms():
        if not term.isInputSignal():
            continue
        inst = term.getInst()
        master = inst.getMaster()
        pin = term.getMTerm().getName()
        if master.isBlock():
            if re.fullmatch(r"scan_in\[\d+\]", pin):
                loads.append({"kind": "partition", "inst": inst, "pin": pin, "inverters": 0, "buffers": 0})
        elif SCAN_FLOP.match(master.getName()):
            if pin == "SI":
                loads.append({"kind": "flop", "inst": inst, "inverters": 0, "buffers": 0})
        elif REPEATER.match(master.getName()):
            inverting = master.getName().startswith("INV")
            for load in scan_loads(output_net(inst), depth + 1):
                load["inverters" if inverting else "buffers"] += 1
                loads.append(load)
    return loads


def bit_of(name):
    return int(re.search(r"\[(\d+)\]$", name).group(1))


# Why a flop named as a spare is not one, or None when it is a spare. A
# spare is dont_touch and clocked by a spare tie-low net, so it never
# captures and needs no chain.
def spare_fault(inst):
    if not inst.isDoNotTouch():
        return "is not dont_touch"
    clock = inst.findITerm("CLK")
    net = clock.getNet() if clock else None
    if net is None:
        return "has no clock net"
    if not SPARE_TIE.fullmatch(net.getName()):
        return f"is clocked by {net.getName()}, not by a spare tie-low net"
    drivers = [term.getInst().getMaster().getName() for term in net.getITerms() if term.isOutputSignal()]
    if len(drivers) != 1 or not TIE_LOW.match(drivers[0]):
        return f"is clocked by {net.getName()}, which is driven by {', '.join(drivers) or 'nothing'}"
    return None


def is_spare(inst):
    return SPARE_NAME.fullmatch(inst.getName()) is not None and spare_fault(inst) is None


def trace_chains(block):
    errors = []
    chains = []
    on_chain = set()
    ports = sorted((term for term in block.getBTerms() if re.fullmatch(r"scan_in\[\d+\]", term.getName())),
                   key=lambda term: bit_of(term.getName()))

    for port in ports:
        chain = {"port": port.getName(), "end": None, "flops": 0, "inverters": 0, "buffers": 0, "route": [],
                 "fault": None}
        chains.append(chain)
        net = port.getNet()
        while True:
            loads = scan_loads(net)
            if len(loads) != 1:
                found = ", ".join(load.get("name") or load["inst"].getName() for load in loads) or "nothing"
                chain["fault"] = f"after {chain['flops']} flops the chain reaches {len(loads)} scan loads: {found}"
                break
            load = loads[0]
            chain["inverters"] += load["inverters"]
            chain["buffers"] += load["buffers"]

            if load["kind"] == "port":
                chain["end"] = load["name"]
                break

            inst = load["inst"]
            if load["kind"] == "partition":
                chain["route"].append({"own_flops": chain["flops"], "instance": inst.getName(),
                                       "master": inst.getMaster().getName(), "pin": load["pin"]})
                onward = inst.findITerm(load["pin"].replace("scan_in", "scan_out"))
                net = onward.getNet() if onward else None
                continue

            if inst.getName() in on_chain:
                chain["fault"] = f"meets {inst.getName()} a second time"
                break
            on_chain.add(inst.getName())
            chain["flops"] += 1
            net = inst.findITerm("QN").getNet()

    # Spares apart, every flop is on a chain
    flops = [inst for inst in block.getInsts() if ANY_FLOP.match(inst.getMaster().getName())]
    spares = sorted(inst.getName() for inst in flops if is_spare(inst))
    functional = [inst for inst in flops if not is_spare(inst)]
    off_chain = [inst for inst in functional if inst.getName() not in on_chain]
    if off_chain:
        errors.append(f"{len(off_chain)} of {len(functional)} flops on no chain, first {off_chain[0].getName()}")
    for inst in off_chain:
        if SPARE_NAME.fullmatch(inst.getName()):
            errors.append(f"{inst.getName()} is named as a spare flop but {spare_fault(inst)}")
    errors += [f"spare flop {name} is on a chain" for name in spares if name in on_chain]
    return chains, len(functional), spares, errors


# evalTclString hands back an error as its result, so each command is caught
def tcl(design, command):
    if design.evalTclString(f"catch {{{command}}} scan_message") != "0":
        raise ScanError(f"{command}: {design.evalTclString('set scan_message')}")


def physical_masters(block):
    names = set()
    for inst in block.getInsts():
        master = inst.getMaster()
        if not any(term.getSigType() not in ("POWER", "GROUND") for term in master.getMTerms()):
            names.add(master.getName())
    return sorted(names)


def extract(args):
    from openroad import Design, Tech

    tech = Tech()
    design = Design(tech)
    design.readDb(args.odb)
    block = design.getBlock()

    chains, flop_count, spares, errors = trace_chains(block)

    # The fault goes in after the trace, so the expectation stays that of
    # the clean database.
    if args.fault:
        tcl(design, f"source {args.fault}")

    removed = physical_masters(block)
    tcl(design, f"write_verilog -remove_cells {{{' '.join(removed)}}} {args.netlist}")

    ports = [{"name": term.getName(), "direction": term.getIoType()} for term in block.getBTerms()]
    blocks = {inst.getName(): inst.getMaster().getName() for inst in block.getInsts()
              if inst.getMaster().isBlock() and inst.getMaster().findMTerm("scan_in[0]")}
    record = {"design": block.getName(), "odb": args.odb, "flops": flop_count, "spares": spares, "chains": chains,
              "blocks": blocks, "ports": ports, "removed": removed, "fault": args.fault, "errors": errors, "complete": True}
    Path(args.json).write_text(json.dumps(record, indent=1))


# ==============================================================================
# Expectation per chain
# ==============================================================================

def expected_chains(top, partitions):
    errors = list(top["errors"])
    for record in partitions.values():
        errors += [f"{record['design']}: {error}" for error in record["errors"]]

    expected = []
    for chain in top["chains"]:
        fault = chain["fault"]
        length = chain["flops"]
        inversions = chain["flops"] + chain["inverters"]
        route = []
        own = 0
        for hop in chain["route"]:
            if hop["own_flops"] > own:
                route.append(f"{hop['own_flops'] - own} own")
            own = hop["own_flops"]
            partition = partitions.get(hop["master"])
            if partition is None:
                continue
            inner = next((item for item in partition["chains"] if item["port"] == hop["pin"]), None)
            if inner is None or inner["fault"] or inner["end"] != hop["pin"].replace("scan_in", "scan_out"):
                fault = fault or f"{hop['master']} chain {hop['pin']} is broken"
                continue
            length += inner["flops"]
            inversions += inner["flops"] + inner["inverters"]
            route.append(f"{hop['instance']}{hop['pin'][7:]} {inner['flops']}")
        if chain["flops"] > own or not route:
            route.append(f"{chain['flops'] - own} own")

        if not fault and chain["end"] != chain["port"].replace("scan_in", "scan_out"):
            fault = f"ends on {chain['end']}"
        expected.append({"port": chain["port"], "length": length, "parity": inversions % 2,
                         "route": " > ".join(route), "fault": fault})

    # Every flop, in the partitions too, is on some chain exactly once
    total = top["flops"]
    spares = list(top["spares"])
    for instance, master in top["blocks"].items():
        if master not in partitions:
            errors.append(f"no database given for {instance} ({master})")
            continue
        total += partitions[master]["flops"]
        spares += [f"{instance}/{name}" for name in partitions[master]["spares"]]
    chained = sum(item["length"] for item in expected if not item["fault"])
    if chained != total:
        errors.append(f"chains hold {chained} flops, the netlists {total}")
    return expected, total, spares, errors


# ==============================================================================
# Simulation netlist and testbench
# ==============================================================================

def kit_modules():
    files = sorted(KIT_MODELS.glob("asap7sc7p5t_*.v"))
    if not files:
        raise ScanError(f"no ASAP7 cell models in {KIT_MODELS}")
    names = set()
    for path in files:
        names.update(re.findall(r"^\s*module\s+(\w+)", path.read_text(), re.M))
    return files, names


# The kit has Verilog models of the R cells alone. An L or SL cell has the
# function of the R cell of the same name, so it is simulated as that cell.
def simulation_netlist(netlists, output, known):
    text = "\n".join(Path(path).read_text() for path in netlists)
    mapped = {}

    def to_regular(match):
        mapped[match.group(2)] = mapped.get(match.group(2), 0) + 1
        return f"{match.group(1)}_ASAP7_75t_R"

    text = re.sub(r"\b(\w+)_ASAP7_75t_(L|SL)\b", to_regular, text)
    defined = set(re.findall(r"^module\s+(\w+)", text, re.M))
    used = set(re.findall(r"^\s*(\w+)\s+\\?\S+\s*\(", text, re.M)) - {"module", "input", "output", "wire", "inout"}
    missing = sorted(used - defined - known - set(MEMORIES))
    if missing:
        raise ScanError(f"no simulation model for {', '.join(missing)}")
    Path(output).write_text(text)
    return mapped


def port_groups(ports):
    groups = {}
    for port in ports:
        match = re.fullmatch(r"(\w+)\[(\d+)\]", port["name"])
        name, bit = (match.group(1), int(match.group(2))) if match else (port["name"], 0)
        width, direction = groups.get(name, (0, port["direction"]))
        groups[name] = (max(width, bit + 1), direction)
    return groups


def testbench(design, ports, chains, cycles):
    groups = port_groups(ports)
    clocks = sorted(name for name, (_, direction) in groups.items() if direction == "INPUT" and name.endswith("_clk"))
    half = SHIFT_PERIOD_NS / 2
    connections = []
    for name, (width, direction) in sorted(groups.items()):
        if name in clocks or name in ("scan_in", "scan_out"):
            connections.append(f".{name}({name})")
        elif name == "scan_en":
            connections.append(".scan_en(1'b1)")
        elif direction == "INPUT":
            connections.append(f".{name}({width}'d0)")
    lines = [
        "`timescale 1ns/1ps",
        "module scan_shift_tb;",
        *[f"    logic {clock} = 1'b0;" for clock in clocks],
        f"    logic [{chains - 1}:0] scan_in;",
        f"    wire  [{chains - 1}:0] scan_out;",
        f"    logic [{chains - 1}:0] stimulus [{cycles}];",
        "    integer log;",
        "",
        f"    {design} dut (",
        "        " + ",\n        ".join(connections),
        "    );",
        "",
        *[f"    always #{half} {clock} = ~{clock};" for clock in clocks],
        "",
        "    // Input set in the low phase, output read 1 ns before the rising edge",
        "    initial begin",
        '        $readmemb("stimulus.mem", stimulus);',
        '        log = $fopen("scan_out.log", "w");',
        f"        for (int cycle = 0; cycle < {cycles}; cycle++) begin",
        "            scan_in = stimulus[cycle];",
        f"            #{half - 1} $fdisplay(log, \"%b\", scan_out);",
        f"            #{half + 1};",
        "        end",
        "        $fclose(log);",
        "        $finish;",
        "    end",
        "endmodule",
    ]
    return "\n".join(lines) + "\n"


# ==============================================================================
# Checks on the shifted data
# ==============================================================================

def chain_bits(lines, index, chains):
    return [line[chains - 1 - index] for line in lines]


def apparent_length(observed, sent, limit):
    for length in range(0, len(observed) - limit):
        for parity in (0, 1):
            if all(observed[cycle] == str(int(sent[cycle - length]) ^ parity)
                   for cycle in range(length, len(observed))):
                return length, parity
    return None


def judge(lines, stimulus, expected):
    chains = len(expected)
    results = []
    for index, chain in enumerate(expected):
        observed = chain_bits(lines, index, chains)
        sent = chain_bits(stimulus, index, chains)
        if chain["fault"]:
            results.append({**chain, "compared": 0, "pass": False, "note": f"trace: {chain['fault']}"})
            continue
        length, parity = chain["length"], chain["parity"]
        first_bad = None
        for cycle in range(length, len(lines)):
            if observed[cycle] != str(int(sent[cycle - length]) ^ parity):
                first_bad = cycle
                break
        note = ""
        if first_bad is not None:
            seen = apparent_length(observed, sent, TAIL_BITS // 2)
            note = (f"first mismatch at cycle {first_bad} ('{observed[first_bad]}')"
                    + (f", shifts as length {seen[0]} {'inverting' if seen[1] else 'true'}" if seen else ""))
        results.append({**chain, "compared": len(lines) - length, "pass": first_bad is None, "note": note})
    return results


# ==============================================================================
# Main
# ==============================================================================

def run(command, log, timeout, cwd=None):
    with open(log, "w") as handle:
        try:
            status = subprocess.run(command, stdout=handle, stderr=subprocess.STDOUT, cwd=cwd, timeout=timeout).returncode
        except subprocess.TimeoutExpired:
            raise ScanError(f"{command[0]} timed out after {timeout} s, see {log}")
        except FileNotFoundError:
            raise ScanError(f"{command[0]} not found")
    if status != 0:
        raise ScanError(f"{command[0]} exited with {status}, see {log}")


def extract_level(name, odb_path, work, fault=None):
    if not Path(odb_path).is_file():
        raise ScanError(f"no database {odb_path}")
    copy = work / f"{name}.odb"
    shutil.copyfile(odb_path, copy)
    record = work / f"{name}.json"
    netlist = work / f"{name}.v"
    record.unlink(missing_ok=True)
    command = ["openroad", "-python", "-exit", "-threads", "1", str(Path(__file__).resolve()),
               "--extract", "--odb", str(copy), "--json", str(record), "--netlist", str(netlist)]
    if fault:
        command += ["--fault", str(Path(fault).resolve())]
    run(command, work / f"{name}_extract.log", EXTRACT_TIMEOUT)
    if not record.is_file() or not netlist.is_file():
        raise ScanError(f"openroad wrote no chain record for {odb_path}, see {work}/{name}_extract.log")
    data = json.loads(record.read_text())
    if not data.get("complete"):
        raise ScanError(f"chain record of {odb_path} is incomplete")
    return data, netlist


def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--level", choices=["bank", "warp", "top"])
    parser.add_argument("--odb", required=True)
    parser.add_argument("--bank-odb")
    parser.add_argument("--warp-odb")
    parser.add_argument("--work", default="build/scan")
    parser.add_argument("--fault", help="Tcl edits applied to the netlist after the chains are traced")
    parser.add_argument("--extract", action="store_true")
    parser.add_argument("--json")
    parser.add_argument("--netlist")
    args = parser.parse_args()

    if args.extract:
        extract(args)
        return 0
    if not args.level:
        raise ScanError("--level is needed")

    started = time.time()
    work = Path(args.work).resolve()
    shutil.rmtree(work, ignore_errors=True)
    work.mkdir(parents=True)

    # Databases and chain records
    jobs = {f"tcf_{args.level}": (args.odb, args.fault)}
    if args.level == "top":
        if not args.bank_odb or not args.warp_odb:
            raise ScanError("the top needs --bank-odb and --warp-odb")
        jobs["tcf_bank"] = (args.bank_odb, None)
        jobs["tcf_warp"] = (args.warp_odb, None)
    with ThreadPoolExecutor(max_workers=3) as pool:
        futures = {name: pool.submit(extract_level, name, odb_path, work, fault)
                   for name, (odb_path, fault) in jobs.items()}
        extracted = {name: future.result() for name, future in futures.items()}
    top, _ = extracted[f"tcf_{args.level}"]
    partitions = {record["design"]: record for name, (record, _) in extracted.items() if name != f"tcf_{args.level}"}
    expected, flop_total, spares, errors = expected_chains(top, partitions)
    if all(chain["fault"] for chain in expected):
        raise ScanError("no chain could be traced: " + "; ".join(chain["fault"] for chain in expected))
    extract_seconds = time.time() - started

    # Netlist and models
    kit_files, known = kit_modules()
    mapped = simulation_netlist([netlist for _, netlist in extracted.values()], work / "netlist.v", known)

    # The kit's ICGx2 model is used. The behavioural ICGx2 of tb/models has
    # the same module name and serves the RTL benches.
    memory_files = [ROOT / "tb/models" / f"{memory}.sv" for memory in MEMORIES]

    # Stimulus long enough for the longest chain to fill and show TAIL_BITS
    chains = len(expected)
    cycles = max(chain["length"] for chain in expected if not chain["fault"]) + TAIL_BITS
    generator = random.Random(SEED)
    stimulus = ["".join(generator.choice("01") for _ in range(chains)) for _ in range(cycles)]
    (work / "stimulus.mem").write_text("\n".join(stimulus) + "\n")
    (work / "scan_shift_tb.sv").write_text(testbench(top["design"], top["ports"], chains, cycles))

    compile_started = time.time()
    run(["iverilog", "-g2012", "-s", "scan_shift_tb", "-o", "scan_shift.vvp", "scan_shift_tb.sv", "netlist.v",
         *map(str, memory_files), *map(str, kit_files)], work / "compile.log", SIM_TIMEOUT, cwd=work)
    simulation_started = time.time()
    run(["vvp", "-n", "scan_shift.vvp"], work / "simulation.log", SIM_TIMEOUT, cwd=work)
    finished = time.time()

    log = work / "scan_out.log"
    lines = log.read_text().split() if log.is_file() else []
    if len(lines) != cycles or any(not re.fullmatch(f"[01xz]{{{chains}}}", line) for line in lines):
        raise ScanError(f"{log} holds {len(lines)} readable lines, {cycles} expected")
    results = judge(lines, stimulus, expected)

    # Report
    print(f"design      {top['design']}")
    print(f"databases   {', '.join(odb_path for odb_path, _ in jobs.values())}")
    if args.fault:
        print(f"fault       {args.fault}")
    print(f"flops       {flop_total} on {chains} chains")
    print(f"spares      {len(spares)} spare flop{'' if len(spares) == 1 else 's'} on no chain")
    for name in spares:
        print(f"spare       {name}")
    print(f"mapped      {', '.join(f'{count} {flavour}' for flavour, count in sorted(mapped.items())) or 'no'} "
          f"netlist instances to the R cell models")
    print(f"shift       {SHIFT_PERIOD_NS} ns period, {cycles} cycles, seed {SEED}")
    print(f"wall time   extract {extract_seconds:.0f} s, compile {simulation_started - compile_started:.0f} s, "
          f"simulation {finished - simulation_started:.0f} s")
    print()
    print(f"{'chain':<12} {'length':>6} {'invert':>6} {'compared':>8} {'shift_us':>8}  result  route")
    for item in results:
        if item["fault"]:
            print(f"{item['port']:<12} {'-':>6} {'-':>6} {0:>8} {'-':>8}  FAIL    {item['route']}")
        else:
            shift_us = (item["length"] + TAIL_BITS) * SHIFT_PERIOD_NS / 1000
            print(f"{item['port']:<12} {item['length']:>6} {'yes' if item['parity'] else 'no':>6} "
                  f"{item['compared']:>8} {shift_us:>8.2f}  {'PASS' if item['pass'] else 'FAIL':<6}  {item['route']}")
        if item["note"]:
            print(f"{'':<12} {item['note']}")
    failed = [item["port"] for item in results if not item["pass"]]
    print()
    for error in errors:
        print(f"error       {error}")
    if failed or errors:
        print(f"SCAN-SHIFT FAIL  {top['design']}: {len(failed)} of {chains} chains failed"
              + (f" ({' '.join(failed)})" if failed else "") + (f", {len(errors)} trace errors" if errors else ""))
        return 1
    print(f"SCAN-SHIFT PASS  {top['design']}: {chains} chains, {flop_total} flops")
    return 0


if __name__ == "__main__":
    try:
        sys.exit(main())
    except ScanError as error:
        print(f"SCAN-SHIFT FAIL  {error}")
        sys.exit(1)
