#!/usr/bin/env python3
# =============================================================================
# stretch_spef_net.py : copy a SPEF with one register's output net stretched
# =============================================================================
# Usage: stretch_spef_net.py IN.spef OUT.spef INSTANCE_REGEX FACTOR
#
# The net driven by the one instance that matches INSTANCE_REGEX gets its
# resistances and capacitances multiplied by FACTOR, as a long detour of that
# wire would give. It writes a bad layout for the timing checks, and exits 1
# unless exactly one instance and one driven net match.

import re
import sys


def main():
    source, target, pattern, factor = sys.argv[1], sys.argv[2], re.compile(sys.argv[3]), float(sys.argv[4])
    lines = open(source).read().split("\n")

    # Name map
    names = {}
    in_map = False
    for line in lines:
        if line.startswith("*NAME_MAP"):
            in_map = True
            continue
        if in_map:
            if line.startswith("*") and not re.match(r"^\*\d+\s", line):
                break
            match = re.match(r"^(\*\d+)\s+(\S+)", line)
            if match:
                names[match.group(1)] = match.group(2).replace("\\", "")
    def full(name):
        return names.get(name, name).replace("\\", "")

    # Nets driven by the instance
    instances = set()
    driven = []
    net = None
    for index, line in enumerate(lines):
        if line.startswith("*D_NET"):
            net = index
        match = re.match(r"^\*I\s+(\S+):(\S+)\s+O\b", line)
        if match and net is not None:
            instance = full(match.group(1))
            if pattern.search(instance):
                instances.add(instance)
                driven.append(net)
    if len(instances) != 1 or len(driven) != 1:
        print("stretch_spef_net: %d instances and %d driven nets match %s" % (len(instances), len(driven), sys.argv[3]))
        sys.exit(1)

    # Scaled sections
    start = driven[0]
    fields = lines[start].split()
    fields[2] = "%g" % (float(fields[2]) * factor)
    lines[start] = " ".join(fields)
    section = None
    index = start + 1
    while index < len(lines) and not lines[index].startswith("*END"):
        line = lines[index]
        if line.startswith("*CAP") or line.startswith("*RES") or line.startswith("*CONN"):
            section = line.split()[0]
        elif section in ("*CAP", "*RES") and line.strip():
            fields = line.split()
            fields[-1] = "%g" % (float(fields[-1]) * factor)
            lines[index] = " ".join(fields)
        index += 1
    open(target, "w").write("\n".join(lines))
    print("stretch_spef_net: net %s of %s scaled by %g" % (full(lines[start].split()[1]), instances.pop(), factor))


if __name__ == "__main__":
    main()
