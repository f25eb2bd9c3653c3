#!/usr/bin/env python3
# =============================================================================
# check_scan.py : scan chain trace and shift bench from a netlist
# =============================================================================
import argparse
import re
import sys
from pathlib import Path

# -----------------------------------------------------------------------------
# Netlist
# -----------------------------------------------------------------------------
TOKEN = re.compile(r"\\\S+|[A-Za-z_][\w$]*|\d+'[bhdBHD][0-9a-fA-FxXzZ_]+|\d+|\S")
CHAIN_CELLS = re.compile(r"^(BUF|INV|HB)\w*_ASAP7_75t_(R|L|SL)$")


def strip(name):
    return name[1:] if name.startswith("\\") else name


class Module:
    def __init__(self, name):
        self.name = name
        self.ports = []          # (direction, name, width)
        self.instances = {}      # name -> (master, {pin bit: net bit})
        self.drivers = {}        # net bit -> (instance or None, pin bit)


def bits(name, width):
    return [name] if width == 0 else ["%s[%d]" % (name, index) for index in range(width - 1, -1, -1)]


def parse_netlist(path):
    text = re.sub(r"//[^\n]*|/\*.*?\*/", "", Path(path).read_text(), flags=re.S)
    tokens = TOKEN.findall(text)
    modules = {}
    position = 0

    def statement():
        nonlocal position
        start = position
        while tokens[position] != ";":
            position += 1
        position += 1
        return tokens[start:position - 1]

    while position < len(tokens):
        if tokens[position] != "module":
            position += 1
            continue
        position += 1
        module = Module(strip(tokens[position]))
        modules[module.name] = module
        statement()
        while tokens[position] != "endmodule":
            words = statement()
            if not words:
                continue
            head = words[0]
            if head in ("input", "output", "inout", "wire"):
                width = 0
                names = words[1:]
                if names and names[0] == "[":
                    width = int(names[1]) - int(names[3]) + 1
                    names = names[5:]
                if head != "wire":
                    for name in names:
                        if name != ",":
                            module.ports.append((head, strip(name), width))
                continue
            if head == "assign":
                target, source = net_list(words[1:words.index("=")]), net_list(words[words.index("=") + 1:])
                for net, driver in zip(target, source):
                    module.drivers[net] = ("assign", driver)
                continue
            master = strip(head)
            instance = strip(words[1])
            pins = {}
            index = 3
            while index < len(words):
                if words[index] == ".":
                    pin = strip(words[index + 1])
                    depth = 0
                    end = index + 2
                    while True:
                        if words[end] == "(":
                            depth += 1
                        elif words[end] == ")":
                            depth -= 1
                            if depth == 0:
                                break
                        end += 1
                    pins[pin] = net_list(words[index + 3:end])
                    index = end + 1
                else:
                    index += 1
            module.instances[instance] = (master, pins)
        position += 1
    return modules


def net_list(words):
    """Net bits of a connection, most significant first."""
    nets = []
    index = 0
    words = [word for word in words if word not in ("{", "}", ",")]
    while index < len(words):
        name = strip(words[index])
        if index + 1 < len(words) and words[index + 1] == "[":
            nets.append("%s[%s]" % (name, words[index + 2]))
            index += 4
        else:
            nets.append(name)
            index += 1
    return nets


def connect(module, library):
    """Record the driver of every net bit: an output pin or an input port."""
    for direction, name, width in module.ports:
        if direction == "input":
            for bit in bits(name, width):
                module.drivers[bit] = (None, bit)
    for instance, (master, pins) in module.instances.items():
        outputs = library.get(master)
        for pin, nets in pins.items():
            if outputs is None or pin not in outputs:
                continue
            width = len(nets)
            for offset, net in enumerate(nets):
                pin_bit = pin if width == 1 and outputs[pin] == 0 else "%s[%d]" % (pin, width - 1 - offset)
                module.drivers[net] = (instance, pin_bit)


def pin_net(module, instance, pin_bit):
    pins = module.instances[instance][1]
    match = re.match(r"(\w+)\[(\d+)\]$", pin_bit)
    if match and match.group(1) in pins:
        nets = pins[match.group(1)]
        return nets[len(nets) - 1 - int(match.group(2))]
    return pins.get(pin_bit, [None])[0]


def trace(module, net):
    """Source of a net past buffers and inverters: (instance, pin bit, inversions)."""
    inversions = 0
    for _ in range(1000):
        driver = module.drivers.get(net)
        if driver is None:
            return (None, "undriven " + net, inversions)
        instance, pin = driver
        if instance == "assign":
            net = pin
            continue
        if instance is None:
            return (None, pin, inversions)
        master = module.instances[instance][0]
        if not CHAIN_CELLS.match(master):
            return (instance, pin, inversions)
        if master.startswith("INV"):
            inversions += 1
        net = pin_net(module, instance, "A")
    return (None, "loop at " + net, inversions)


# -----------------------------------------------------------------------------
# Chain files
# -----------------------------------------------------------------------------
# The stitch writes one flip-flop a line, its chain's scan port first, in
# shift order from scan_in.
def read_chains(path):
    chains = {}
    for number, line in enumerate(Path(path).read_text().splitlines(), 1):
        line = line.strip()
        if not line or line.startswith("#"):
            continue
        words = line.split()
        if len(words) != 2 or not words[0].isdigit():
            raise SystemExit("SCAN_TRACE FAIL %s line %d: expected 'PORT INSTANCE'" % (path, number))
        chains.setdefault(int(words[0]), []).append(words[1].replace("\\", ""))
    if not chains:
        raise SystemExit("SCAN_TRACE FAIL no chains in %s" % path)
    return chains


# -----------------------------------------------------------------------------
# Trace of one chain
# -----------------------------------------------------------------------------
def follow(module, flops, scan_in, scan_out, label, faults):
    """Inversion mask of each flip-flop, from the link into it, and of scan_out."""
    masks = []
    previous = (None, scan_in)
    for flop in flops:
        if flop not in module.instances:
            faults.append("%s: no instance %s" % (label, flop))
            masks.append(1)
            previous = (flop, "QN")
            continue
        source = trace(module, pin_net(module, flop, "SI"))
        if (source[0], source[1]) != previous:
            faults.append("%s: %s/SI is driven from %s, not from %s" % (
                label, flop, "/".join(str(part) for part in source[:2] if part), "/".join(str(part) for part in previous if part)))
        output = "QN" if "QN" in module.instances[flop][1] else "Q"
        masks.append((source[2] + (output == "QN")) % 2)
        previous = (flop, output)
    source = trace(module, scan_out)
    if (source[0], source[1]) != previous:
        faults.append("%s: %s is driven from %s, not from %s" % (
            label, scan_out, "/".join(str(part) for part in source[:2] if part), "/".join(str(part) for part in previous if part)))
    return masks, source[2] % 2


def library_outputs(netlists):
    """Output pins of every master: kit cells by name, modules by their ports."""
    outputs = {}
    for modules in netlists:
        for module in modules.values():
            outputs[module.name] = {name: width for direction, name, width in module.ports if direction == "output"}
    return outputs


KIT_OUTPUTS = ("Y", "QN", "Q", "GCLK", "CON", "SN", "H", "L")


class KitOutputs(dict):
    def get(self, master, default=None):
        if master in self:
            return dict.__getitem__(self, master)
        if "_ASAP7_75t_" in master:
            return {pin: 0 for pin in KIT_OUTPUTS}
        return default


# -----------------------------------------------------------------------------
# Bench
# -----------------------------------------------------------------------------
def escaped(path):
    return ".".join(part if re.match(r"^[A-Za-z_]\w*$", part) else "\\%s " % part for part in path)


def write_bench(out, top, chains, shifts):
    lines = [
        "// ============================================================================",
        "// scan_shift_tb.sv : generated by scripts/check_scan.py, do not edit",
        "// ============================================================================",
        "module scan_shift_tb;",
        "",
        "  timeunit 1ns;",
        "  timeprecision 1ps;",
        "",
    ]
    chain_count = max(chains) + 1
    for direction, name, width in top.ports:
        vector = "[%d:0] " % (width - 1) if width else ""
        if direction == "input":
            if name.startswith("clk_"):
                value = "1'b0"
            elif name.startswith("rst_") or name == "scan_en":
                value = "'1"
            else:
                value = "'0"
            lines.append("  logic %s%s = %s;" % (vector, name, value))
        else:
            lines.append("  wire %s%s;" % (vector, name))
    clocks = [name for direction, name, width in top.ports if direction == "input" and name.startswith("clk_")]
    lines += [
        "",
        "  // Shift at 100 MHz, every clock in phase.",
        "  always #5 begin",
    ] + ["    %s = !%s;" % (clock, clock) for clock in clocks] + [
        "  end",
        "",
        "  %s dut (%s);" % (top.name, ", ".join(".%s" % name for direction, name, width in top.ports)),
        "",
        "  int shifts = 0;",
        "  int failures = 0;",
        "  logic [%d:0] applied = '0;" % (chain_count - 1),
        "",
    ]
    for index, chain in sorted(chains.items()):
        length = len(chain["flops"])
        mask = "".join(str(bit) for bit in reversed(chain["masks"]))
        parity = (sum(chain["masks"]) + chain["out_mask"]) % 2
        lines += [
            "  // chain %d, %d flip-flops" % (index, length),
            "  wire  [%d:0] chain%d = {%s};" % (length - 1, index, ",\n    ".join(
                "dut.%s.%s" % (escaped(path), output) for path, output in reversed(chain["flops"]))),
            "  logic [%d:0] before%d;" % (length - 1, index),
            "  logic [%d:0] loaded%d = '0;" % (length - 1, index),
            "  logic [%d:0] expected%d;" % (length - 1, index),
            "  bit history%d [$] = {1'b0};" % index,
            "  string names%d [%d] = '{%s};" % (index, length, ", ".join('"%s"' % ".".join(path) for path, output in chain["flops"])),
            "",
            "  always @(negedge %s) begin" % clocks[0],
            "    if (shifts > 0) begin",
            "      expected%d = {before%d[%d:0], applied[%d]} ^ %d'b%s;" % (
                index, index, max(length - 2, 0), index, length, mask) if length > 1 else
            "      expected%d = applied[%d] ^ 1'b%s;" % (index, index, mask),
            "      loaded%d = {loaded%d, 1'b1};" % (index, index),
            "      if (((chain%d ^ expected%d) & loaded%d) !== '0) begin" % (index, index, index),
            "        for (int bit_index = 0; bit_index < %d; bit_index++) begin" % length,
            "          if (loaded%d[bit_index] && chain%d[bit_index] !== expected%d[bit_index]) begin" % (index, index, index),
            "            if (failures < 20) $display(\"SCAN_SHIFT chain %d position %%0d (%%s) holds %%b after shift %%0d, expected %%b\"," % index,
            "                                      bit_index, names%d[bit_index], chain%d[bit_index], shifts, expected%d[bit_index]);" % (index, index, index),
            "            failures++;",
            "            break;",
            "          end",
            "        end",
            "      end",
            "      if (shifts >= %d && scan_out[%d] !== (history%d[shifts - %d] ^ 1'b%d)) begin" % (length, index, index, length, parity),
            "        if (failures < 20) $display(\"SCAN_SHIFT chain %d scan_out is %%b after shift %%0d, expected %%b\", scan_out[%d], shifts, history%d[shifts - %d] ^ 1'b%d);" % (
                index, index, index, length, parity),
            "        failures++;",
            "      end",
            "    end",
            "    before%d = chain%d;" % (index, index),
            "  end",
            "",
        ]
    words = (chain_count + 31) // 32
    lines += [
        "  // New random bits go in after every chain has been checked. The first\n  // shift takes the zeros that the ports start with.",
        "  always @(negedge %s) begin" % clocks[0],
        "    #1;",
        "    applied = %d'({%s});" % (chain_count, ", ".join(["$urandom"] * words)),
    ]
    for index in sorted(chains):
        lines.append("    history%d.push_back(applied[%d]);" % (index, index))
    lines += [
        "    scan_in = '0;",
    ]
    for index in sorted(chains):
        lines.append("    scan_in[%d] = applied[%d];" % (index, index))
    lines += [
        "  end",
        "",
        "  always @(posedge %s) begin" % clocks[0],
        "    shifts <= shifts + 1;",
        "  end",
        "",
        "  initial begin",
        "    wait (shifts == %d);" % shifts,
        "    @(negedge %s);" % clocks[0],
        "    #2;",
        "    if (failures == 0) begin",
        "      $display(\"SCAN_SHIFT PASS %s: %d chains, %d to %d flip-flops, %d shifts\");" % (
            top.name, len(chains), min(len(chain["flops"]) for chain in chains.values()),
            max(len(chain["flops"]) for chain in chains.values()), shifts),
        "    end else begin",
        "      $display(\"SCAN_SHIFT FAIL %s: %%0d mismatches\", failures);" % top.name,
        "      $error(\"scan shift mismatches\");",
        "    end",
        "    $finish;",
        "  end",
        "",
        "endmodule",
    ]
    (out / "scan_shift_tb.sv").write_text("\n".join(lines) + "\n")


# -----------------------------------------------------------------------------
# Main
# -----------------------------------------------------------------------------
def main():
    parser = argparse.ArgumentParser(description="scan chain trace and shift bench")
    parser.add_argument("--top", required=True)
    parser.add_argument("--netlist", required=True)
    parser.add_argument("--chains", required=True)
    parser.add_argument("--lane-netlist")
    parser.add_argument("--lane-chains")
    parser.add_argument("--lane-chain-count", type=int, default=8)
    parser.add_argument("--out", required=True)
    arguments = parser.parse_args()

    out = Path(arguments.out)
    out.mkdir(parents=True, exist_ok=True)
    for path in [arguments.netlist, arguments.chains, arguments.lane_netlist, arguments.lane_chains]:
        if path and not Path(path).exists():
            print("SCAN_TRACE FAIL no file %s" % path)
            return 1

    netlists = [parse_netlist(arguments.netlist)]
    if arguments.lane_netlist:
        netlists.append(parse_netlist(arguments.lane_netlist))
    outputs = KitOutputs(library_outputs(netlists))
    modules = {}
    for parsed in netlists:
        modules.update(parsed)
    if arguments.top not in modules:
        print("SCAN_TRACE FAIL no module %s in %s" % (arguments.top, arguments.netlist))
        return 1
    for module in modules.values():
        connect(module, outputs)
    top = modules[arguments.top]

    faults = []
    chains = {}
    for index, flops in read_chains(arguments.chains).items():
        masks, out_mask = follow(top, flops, "scan_in[%d]" % index, "scan_out[%d]" % index, "chain %d" % index, faults)
        chains[index] = {"flops": [((flop,), "QN") for flop in flops], "masks": masks, "out_mask": out_mask}

    # A lane's chains reach the top's ports, lane i on bits 8i to 8i + 7.
    if arguments.lane_chains:
        lane = modules["harq_lane"]
        lane_chains = read_chains(arguments.lane_chains)
        lane_links = {}
        for index, flops in lane_chains.items():
            lane_links[index] = follow(lane, flops, "scan_in[%d]" % index, "scan_out[%d]" % index, "lane chain %d" % index, faults)
        for instance, (master, pins) in sorted(top.instances.items()):
            match = re.match(r"u_lane(\d+)$", instance)
            if master != "harq_lane" or not match:
                continue
            number = int(match.group(1))
            for index, flops in lane_chains.items():
                chain = number * arguments.lane_chain_count + index
                if chain in chains:
                    faults.append("chain %d is listed at the top and in the lane" % chain)
                label = "chain %d (%s)" % (chain, instance)
                entry = trace(top, pin_net(top, instance, "scan_in[%d]" % index))
                if entry[:2] != (None, "scan_in[%d]" % chain):
                    faults.append("%s: %s/scan_in[%d] is driven from %s, not from scan_in[%d]" % (label, instance, index, entry[1], chain))
                exit_source = trace(top, "scan_out[%d]" % chain)
                if exit_source[:2] != (instance, "scan_out[%d]" % index):
                    faults.append("%s: scan_out[%d] is driven from %s, not from %s/scan_out[%d]" % (
                        label, chain, "/".join(str(part) for part in exit_source[:2] if part), instance, index))
                masks, out_mask = lane_links[index]
                masks = list(masks)
                masks[0] = (masks[0] + entry[2]) % 2
                chains[chain] = {"flops": [((instance, flop), "QN") for flop in flops],
                                 "masks": masks, "out_mask": (out_mask + exit_source[2]) % 2}

    scan_ports = [width for direction, name, width in top.ports if name == "scan_out"]
    expected = set(range(scan_ports[0] if scan_ports else 0))
    if set(chains) != expected:
        faults.append("chains %s listed, scan_out has %d bits" % (sorted(chains), len(expected)))

    # Every link is checked at every shift, so a chain is shifted 64 times past
    # its length to meet each link with more than one value.
    shifts = max(len(chain["flops"]) for chain in chains.values()) + 64
    write_bench(out, top, chains, shifts)

    # Threshold flavours share one function, and the kit models name one.
    sources = [arguments.netlist] + ([arguments.lane_netlist] if arguments.lane_netlist else [])
    for number, source in enumerate(sources, 1):
        text = Path(source).read_text()
        text = re.sub(r"^(\s*)(\w+_ASAP7_75t_)(?:L|SL)(\s)", r"\1\2R\3", text, flags=re.M)
        (out / ("netlist%d.v" % number)).write_text(text)

    flops = sum(len(chain["flops"]) for chain in chains.values())
    for fault in faults[:20]:
        print("  " + fault)
    if faults:
        print("SCAN_TRACE FAIL %s: %d faults in %d chains of %d flip-flops" % (arguments.top, len(faults), len(chains), flops))
        return 1
    print("SCAN_TRACE PASS %s: %d chains of %d flip-flops traced in order" % (arguments.top, len(chains), flops))
    return 0


if __name__ == "__main__":
    sys.exit(main())
