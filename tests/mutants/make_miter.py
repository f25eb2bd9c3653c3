# make_miter.py MODULE SOURCE MUTANT_SOURCE OUT [EXCLUDE_EXPR...]
# Wrapper with the unmutated and mutated module side by side on the same
# inputs, asserting that every output agrees (an output may be given a
# condition under which it is compared, as NAME=CONDITION).
import re, sys
module, source, mutant, out = sys.argv[1:5]
conditions = dict(a.split("=", 1) for a in sys.argv[5:])
text = open(source).read()
start = text.index("module " + module)
header = text[text.index("(", start) + 1:text.index(");", start)]
imports = re.findall(r"^\s*import\s+[\w:*]+;", text[start:text.index("(", start)], re.M)
ports = []
for line in header.splitlines():
    line = line.split("//")[0].strip().rstrip(",")
    line = re.sub(r"/\*.*?\*/", "", line).strip()
    if not line:
        continue
    m = re.match(r"(input|output)\s+logic\s*((?:\[[^\]]*\])*)\s*(\w+)$", line)
    assert m, line
    ports.append((m.group(1), m.group(2), m.group(3)))
lines = [f"module probe_{module}"] + [f"  {i.strip()}" for i in imports] + ["("]
lines.append(",\n".join(f"  input  logic {w} {n}" for d, w, n in ports if d == "input"))
lines.append(");")
for d, w, n in ports:
    if d == "output":
        lines.append(f"  logic {w} {n}_gold;")
        lines.append(f"  logic {w} {n}_mutant;")
for mod, tag in ((module, "gold"), (module + "_mutant", "mutant")):
    conns = [f"    .{n} ({n}_{tag})" if d == "output" else f"    .{n} ({n})" for d, w, n in ports]
    lines.append(f"  {mod} u_{tag} (\n" + ",\n".join(conns) + "\n  );")
terms = []
for d, w, n in ports:
    if d == "output":
        term = f"({n}_gold != {n}_mutant)"
        if n in conditions:
            term = f"(({conditions[n]}) && {term})"
        terms.append(term)
lines.append("  logic differ;")
lines.append("  assign differ = " + "\n              || ".join(terms) + ";")
lines.append("  always @* assert (!differ);")
lines.append("endmodule")
open(out, "w").write("\n".join(lines) + "\n")
