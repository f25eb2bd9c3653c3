#!/usr/bin/env python3
"""Drop output ports from one module of a structural Verilog netlist.

Usage: drop_output_port.py NETLIST_IN NETLIST_OUT MODULE PORT [PORT ...]

Each named port leaves the module's port list and its output declaration
becomes a wire, so that the cells driving it stay in the netlist but no
longer reach a port. Used for the equivalence check of a scan-stitched
netlist, whose scan outputs the RTL ties low. Fails if a port is not found
exactly once in the port list and once as an output.
"""
import re
import sys


def main(argv):
    if len(argv) < 5:
        sys.stderr.write(__doc__)
        return 2
    source, target, module, ports = argv[1], argv[2], argv[3], argv[4:]
    text = open(source).read()
    header = re.search(r'\bmodule\s+' + re.escape(module) + r'\s*\((.*?)\);', text, re.S)
    if not header:
        sys.stderr.write(f'module {module} not found\n')
        return 1
    end = text.find('endmodule', header.end())
    body = text[header.end():end]
    names = [n.strip() for n in header.group(1).split(',')]
    for port in ports:
        if names.count(port) != 1:
            sys.stderr.write(f'port {port} found {names.count(port)} times in the port list\n')
            return 1
        names.remove(port)
        declaration = re.compile(r'^(\s*)output(\s+(?:\[[^\]]+\]\s*)?)' + re.escape(port) + r'\s*;', re.M)
        body, count = declaration.subn(r'\1wire\2' + port + ';', body)
        if count != 1:
            sys.stderr.write(f'output {port} declared {count} times\n')
            return 1
    new_header = f'module {module} (' + ',\n    '.join(names) + ');'
    text = text[:header.start()] + new_header + body + text[end:]
    open(target, 'w').write(text)
    return 0


if __name__ == '__main__':
    sys.exit(main(sys.argv))
