#!/usr/bin/env python3
# ============================================================================
# scan_chains.py : chain trace and shift testbench of one level
# ============================================================================

"""Trace every scan chain of a netlist against the stitch report, and write
the shift testbench with its stimulus and expected bits.

Each link of the report is followed back through the netlist from the scan
input of a stage to the stage before it, through buffers and inverters, so
that the netlist, not the report, sets each chain's length and polarity.
"""

import argparse
import json
import os
import pathlib
import re
import sys

sys.path.insert(0, str(pathlib.Path(__file__).resolve().parent))
import kit_models        # noqa: E402
import verilog_netlist   # noqa: E402

SCAN_FLOP = re.compile(r"^SDF[HL]x\d+_ASAP7_75t_")
LOCKUP = re.compile(r"^DLLx\d+_ASAP7_75t_")
BUFFER = re.compile(r"^(BUF|HB)\w*_ASAP7_75t_")
INVERTER = re.compile(r"^INV\w*_ASAP7_75t_")
KIT_CELL = re.compile(r"^(\w+)_ASAP7_75t_(R|L|SL)$")


class ChainError(Exception):
    pass


# ----------------------------------------------------------------------------
# Stitch report
# ----------------------------------------------------------------------------

def read_report(path):
    chains = {}
    for number, line in enumerate(open(path), 1):
        if not line.strip() or line.startswith("#"):
            continue
        fields = line.split()
        if len(fields) != 5:
            raise ChainError(f"{path}:{number}: expected 'chain index kind instance clock'")
        chain, index, kind, instance, clock = fields
        stages = chains.setdefault(int(chain), [])
        if int(index) != len(stages):
            raise ChainError(f"{path}:{number}: chain {chain} index {index} out of order")
        stages.append({"kind": kind, "instance": instance.replace("\\", ""), "clock": clock})
    return chains


# ----------------------------------------------------------------------------
# Netlist connectivity
# ----------------------------------------------------------------------------

class Connectivity:
    def __init__(self, module, kit_outputs, blocks):
        self.module = module
        self.drivers = {}
        self.blocks = blocks
        self.kit_outputs = kit_outputs
        for instance, pins in module.instances.items():
            cell = module.cells[instance]
            outputs = self._outputs(cell, pins)
            for pin in outputs:
                for bit, net in verilog_netlist.pin_bits(pins, pin).items():
                    self._drive(net, (instance, bit))
        for port, (direction, width) in module.ports.items():
            if direction != "input":
                continue
            names = [port] if width == 1 else [f"{port}[{bit}]" for bit in range(width)]
            for name in names:
                self._drive(name, ("port", name))
        for target, source in module.assigns.items():
            self._drive(target, ("assign", source))

    def _outputs(self, cell, pins):
        match = KIT_CELL.match(cell)
        if match and match.group(1) in self.kit_outputs:
            return self.kit_outputs[match.group(1)]
        if cell in self.blocks:
            return [pin for pin in pins if pin in self.blocks[cell]["outputs"]]
        return []

    def _drive(self, net, driver):
        if net in self.drivers and self.drivers[net] != driver:
            raise ChainError(f"net {net} has two drivers: {self.drivers[net]} and {driver}")
        self.drivers[net] = driver

    def net(self, instance, bit):
        pins = self.module.instances.get(instance)
        if pins is None:
            raise ChainError(f"instance {instance} is not in the netlist")
        bits = verilog_netlist.pin_bits(pins, bit.partition("[")[0])
        if bit not in bits:
            raise ChainError(f"pin {instance}/{bit} is not connected")
        return bits[bit]

    def trace(self, net):
        """Driver of a net behind buffers and inverters, with the inverter count."""
        inversions = 0
        for _ in range(256):
            driver = self.drivers.get(net)
            if re.match(r"^\d+'[bh]", net):
                raise ChainError(f"tied to the constant {net}")
            if driver is None:
                raise ChainError(f"net {net} has no driver")
            instance, pin = driver
            if instance == "port":
                return driver, inversions
            if instance == "assign":
                net = pin
                continue
            cell = self.module.cells[instance]
            if BUFFER.match(cell) or INVERTER.match(cell):
                inversions += 1 if INVERTER.match(cell) else 0
                net = self.net(instance, "A")
                continue
            return driver, inversions
        raise ChainError(f"buffer loop behind net {net}")


def kit_outputs(kit_dir):
    ports = kit_models.kit_ports(sorted(pathlib.Path(kit_dir).glob("asap7sc7p5t_*_RVT_*.v")))
    return {cell: [port for port, direction in pin_list if direction == "output"]
            for cell, pin_list in ports.items()}


# ----------------------------------------------------------------------------
# Chain trace
# ----------------------------------------------------------------------------

def trace_chains(module, report, connectivity, blocks, scan_in, scan_out, scan_enable):
    errors = []
    width = module.ports.get(scan_in, (None, 0))[1]
    if not report:
        raise ChainError("the stitch report holds no chain")
    if sorted(report) != list(range(width)):
        raise ChainError(f"report has chains {sorted(report)}, netlist has {width} scan inputs")

    chained = set()
    results = []
    for chain in sorted(report):
        source = ("port", f"{scan_in}[{chain}]")
        flops = lockups = link_inversions = 0
        block_length = block_inversions = 0
        for index, stage in enumerate(report[chain]):
            instance = stage["instance"]
            cell = module.cells.get(instance)
            where = f"chain {chain} stage {index} ({instance})"
            output = None
            try:
                if cell is None:
                    raise ChainError("not in the netlist")
                if stage["kind"] == "flop":
                    if not SCAN_FLOP.match(cell):
                        raise ChainError(f"is a {cell}, not a scan flop")
                    sink, output = "SI", (instance, "QN")
                    flops += 1
                    chained.add(instance)
                elif stage["kind"] == "lockup":
                    if not LOCKUP.match(cell):
                        raise ChainError(f"is a {cell}, not a lockup latch")
                    sink, output = "D", (instance, "Q")
                    lockups += 1
                elif stage["kind"] == "block":
                    if cell not in blocks:
                        raise ChainError(f"is a {cell}, whose own chains were not given")
                    inner = blocks[cell]["chains"].get(chain)
                    if inner is None:
                        raise ChainError(f"{cell} has no chain {chain} of its own")
                    sink, output = f"{scan_in}[{chain}]", (instance, f"{scan_out}[{chain}]")
                    block_length += inner["length"]
                    block_inversions += inner["inversions"]
                else:
                    raise ChainError(f"unknown kind {stage['kind']}")
                driver, inversions = connectivity.trace(connectivity.net(instance, sink))
                if driver != source:
                    raise ChainError(f"scan input is driven by {driver[0]}/{driver[1]}, "
                                     f"the report has {source[0]}/{source[1]}")
                link_inversions += inversions
                source = output
            except ChainError as error:
                errors.append(f"{where}: {error}")
                source = output
                if source is None:
                    break
        if source is not None:
            try:
                driver, inversions = connectivity.trace(f"{scan_out}[{chain}]")
                if driver != source:
                    errors.append(f"chain {chain}: {scan_out}[{chain}] is driven by "
                                  f"{driver[0]}/{driver[1]}, the report ends on {source[0]}/{source[1]}")
                link_inversions += inversions
            except ChainError as error:
                errors.append(f"chain {chain} end: {error}")
        results.append({
            "chain":      chain,
            "stages":     len(report[chain]),
            "flops":      flops,
            "lockups":    lockups,
            "length":     flops + block_length,
            "inversions": flops + link_inversions + block_inversions,
        })

    # Scan flops left out, and their enables
    for instance, cell in module.cells.items():
        if not SCAN_FLOP.match(cell):
            continue
        if instance not in chained:
            errors.append(f"scan flop {instance} is in no chain")
        try:
            driver, inversions = connectivity.trace(connectivity.net(instance, "SE"))
            if driver != ("port", scan_enable) or inversions % 2:
                errors.append(f"scan flop {instance}: SE is not {scan_enable}")
        except ChainError as error:
            errors.append(f"scan flop {instance}: SE {error}")
    return results, errors


# ----------------------------------------------------------------------------
# Testbench
# ----------------------------------------------------------------------------

def stimulus_bit(chain, cycle):
    """Alternating bits fill the chain, then a single 1 walks through it."""
    length = chain["length"]
    if cycle < length:
        return cycle % 2
    return 1 if cycle == length else 0


def write_patterns(results, out_dir):
    cycles = 2 * max(chain["length"] for chain in results) + 8
    stimulus, expected, check = [], [], []
    for cycle in range(cycles):
        applied = observed = mask = 0
        for chain in results:
            bit = 1 << chain["chain"]
            length = chain["length"]
            if stimulus_bit(chain, cycle):
                applied |= bit
            # The bit applied before edge s reaches scan_out after edge
            # s + length - 1, and cycle c is sampled after edge c.
            source = cycle - length + 1
            if source >= 0:
                mask |= bit
                if stimulus_bit(chain, source) ^ (chain["inversions"] % 2):
                    observed |= bit
        width = len(results)
        stimulus.append(format(applied, f"0{width}b"))
        expected.append(format(observed, f"0{width}b"))
        check.append(format(mask, f"0{width}b"))
    for name, lines in (("stimulus", stimulus), ("expected", expected), ("check", check)):
        (out_dir / f"{name}.mem").write_text("\n".join(lines) + "\n")
    return cycles


def write_testbench(module, results, clocks, cycles, out_dir, args):
    width = len(results)
    connections = []
    for port in module.port_order:
        direction, port_width = module.ports[port]
        if port in clocks:
            value = "test_clk"
        elif port == args.scan_in:
            value = "scan_in"
        elif port == args.scan_out:
            value = "scan_out"
        elif port == args.scan_enable:
            value = "1'b1"
        elif port in args.resets:
            value = f"{port_width}'b1"
        elif direction == "input":
            value = f"{port_width}'b0"
        else:
            value = ""
        connections.append(f"    .{port}({value})")
    lengths = ", ".join(str(chain["length"]) for chain in results)
    text = f"""// Generated by scan_chains.py for {module.name}
`timescale 1ns/1ps

module scan_shift_tb;

  localparam int CHAINS = {width};
  localparam int CYCLES = {cycles};
  localparam int LENGTH [CHAINS] = '{{{lengths}}};

  logic              test_clk = 1'b0;
  logic [CHAINS-1:0] scan_in;
  wire  [CHAINS-1:0] scan_out;
  logic [CHAINS-1:0] stimulus [CYCLES];
  logic [CHAINS-1:0] expected [CYCLES];
  logic [CHAINS-1:0] check    [CYCLES];
  int                errors   [CHAINS];
  int                first    [CHAINS];

  {module.name} dut (
{(","+chr(10)).join(connections)}
  );

  // 100 MHz test clock
  always #5 test_clk = ~test_clk;

  initial begin
    $readmemb("{out_dir}/stimulus.mem", stimulus);
    $readmemb("{out_dir}/expected.mem", expected);
    $readmemb("{out_dir}/check.mem", check);
    for (int chain = 0; chain < CHAINS; chain++) begin
      errors[chain] = 0;
      first[chain]  = -1;
    end

    // Scan inputs change at the falling edge, outputs are sampled there
    scan_in = stimulus[0];
    for (int cycle = 0; cycle < CYCLES; cycle++) begin
      @(posedge test_clk);
      @(negedge test_clk);
      for (int chain = 0; chain < CHAINS; chain++) begin
        if (check[cycle][chain] && scan_out[chain] !== expected[cycle][chain]) begin
          if (errors[chain] == 0)
            first[chain] = cycle;
          errors[chain]++;
        end
      end
      if (cycle + 1 < CYCLES)
        scan_in = stimulus[cycle + 1];
    end

    for (int chain = 0; chain < CHAINS; chain++) begin
      if (errors[chain] == 0)
        $display("CHAIN %0d length %0d PASS", chain, LENGTH[chain]);
      else
        $display("CHAIN %0d length %0d FAIL, %0d bits wrong from shift cycle %0d", chain, LENGTH[chain],
                 errors[chain], first[chain]);
    end
    $display("SHIFT DONE %0d cycles", CYCLES);
    $finish;
  end

endmodule
"""
    (out_dir / "scan_shift_tb.sv").write_text(text)


# ----------------------------------------------------------------------------
# Broken copy for the self-test
# ----------------------------------------------------------------------------

def cut_link(netlist, output, report, chain):
    flops = [stage["instance"] for stage in report[chain] if stage["kind"] == "flop"]
    victim = flops[len(flops) // 2]
    text = pathlib.Path(netlist).read_text()
    match = re.search(r"\bSDF\w+\s+\\?" + re.escape(victim) + r"\s", text)
    start = match.start() if match else -1
    end = text.find(";", start)
    if start < 0 or end < 0:
        print(f"scan_chains: flop {victim} not found in {netlist}", file=sys.stderr)
        return 1
    statement, count = re.subn(r"\.SI\([^()]*\)", ".SI(1'b0)", text[start:end])
    if count != 1:
        print(f"scan_chains: flop {victim} has no single SI connection", file=sys.stderr)
        return 1
    pathlib.Path(output).write_text(text[:start] + statement + text[end:])
    print(f"scan_chains: chain {chain} cut at {victim}, SI tied low, in {output}")
    return 0


# ----------------------------------------------------------------------------
# Main
# ----------------------------------------------------------------------------

def main():
    parser = argparse.ArgumentParser()
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--report", required=True)
    parser.add_argument("--top", required=True)
    parser.add_argument("--kit", required=True)
    parser.add_argument("--out", required=True)
    parser.add_argument("--block", action="append", default=[], help="CELL=chains.json")
    parser.add_argument("--scan-in", default="scan_in")
    parser.add_argument("--scan-out", default="scan_out")
    parser.add_argument("--scan-enable", default="scan_en")
    parser.add_argument("--resets", nargs="*", default=["rst_n", "ctl_rst_n"])
    parser.add_argument("--trace-only", action="store_true")
    parser.add_argument("--cut", type=int, metavar="CHAIN",
                        help="write a copy of the netlist with the middle link of CHAIN tied low")
    parser.add_argument("--cut-netlist")
    args = parser.parse_args()

    out_dir = pathlib.Path(os.path.abspath(args.out))
    out_dir.mkdir(parents=True, exist_ok=True)

    blocks = {}
    for item in args.block:
        cell, _, path = item.partition("=")
        data = json.loads(pathlib.Path(path).read_text())
        blocks[cell] = {"outputs": data["outputs"],
                        "chains": {chain["chain"]: chain for chain in data["chains"]}}

    try:
        modules = verilog_netlist.read(args.netlist)
        if args.top not in modules:
            raise ChainError(f"module {args.top} is not in {args.netlist}")
        module = modules[args.top]
        report = read_report(args.report)
        connectivity = Connectivity(module, kit_outputs(args.kit), blocks)
        results, errors = trace_chains(module, report, connectivity, blocks,
                                       args.scan_in, args.scan_out, args.scan_enable)
    except (ChainError, OSError, ValueError) as error:
        print(f"scan_chains: {error}", file=sys.stderr)
        return 1

    print(f"{'chain':>5} {'stages':>7} {'flops':>6} {'lockups':>8} {'length':>7} {'inverting':>10}")
    for chain in results:
        print(f"{chain['chain']:>5} {chain['stages']:>7} {chain['flops']:>6} {chain['lockups']:>8} "
              f"{chain['length']:>7} {'yes' if chain['inversions'] % 2 else 'no':>10}")
    for error in errors[:20]:
        print(f"scan_chains: {error}", file=sys.stderr)
    if len(errors) > 20:
        print(f"scan_chains: {len(errors) - 20} more disagreements", file=sys.stderr)
    if errors:
        print(f"scan_chains: the stitch report and the netlist disagree ({len(errors)} items)",
              file=sys.stderr)
        return 1

    outputs = [port for port, (direction, _) in module.ports.items() if direction == "output"]
    summary = {"top": args.top, "outputs": outputs, "chains": results}
    (out_dir / "chains.json").write_text(json.dumps(summary, indent=1) + "\n")
    if args.trace_only:
        return 0

    if args.cut is not None:
        return cut_link(args.netlist, args.cut_netlist, report, args.cut)

    clocks = sorted({stage["clock"] for stages in report.values() for stage in stages
                     if stage["kind"] != "block"})
    cycles = write_patterns(results, out_dir)
    write_testbench(module, results, clocks, cycles, out_dir, args)
    print(f"scan_chains: testbench of {cycles} shift cycles in {out_dir}")
    return 0


if __name__ == "__main__":
    sys.exit(main())
