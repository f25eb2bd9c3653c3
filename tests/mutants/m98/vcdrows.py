import sys
vcd=open(sys.argv[1]).read().splitlines()
want=sys.argv[2].split(",")
ids={}; scope=[]
for l in vcd:
    if l.startswith("$scope"): scope.append(l.split()[2])
    elif l.startswith("$upscope"): scope.pop()
    elif l.startswith("$var"):
        p=l.split(); code=p[3]; name=".".join(scope[1:]+[p[4]])
        if name in want: ids.setdefault(code,name)
vals={}; t=None; rows=[]
for l in vcd:
    if l.startswith("#"):
        if t is not None: rows.append((t,dict(vals)))
        t=int(l[1:])
    elif l.startswith("b"):
        v,c=l.split()
        if c in ids: vals[ids[c]]=v[1:]
    elif l and l[0] in "01xz" and l[1:] in ids: vals[ids[l[1:]]]=l[0]
rows.append((t,dict(vals)))
for t,v in rows: print(t, " ".join(f"{n}={v.get(n,'?')}" for n in want))
