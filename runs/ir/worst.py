import csv,sys,collections
for f in sys.argv[1:]:
    rows=list(csv.reader(open(f)))[1:]
    gnd='VSS' in f
    cat=collections.defaultdict(lambda:(1e9,None))
    for r in rows:
        v=float(r[5]); d=(v if gnd else 0.7-v)/0.7*100
        k='regfile' if 'u_macro' in r[0] else ('part' if r[0].startswith('u_part') else 'std')
        if d>cat[k][0] or cat[k][1] is None: cat[k]=(d,(r[0],r[3],r[4])) if cat[k][1] is None or d>cat[k][0] else cat[k]
    print(f, {k:(round(v[0],2),v[1]) for k,v in cat.items()})
