"""Clock tree study: guide length against pin span for the clock nets whose names match a pattern (runs/trial18.rst).

openroad -python -exit scripts/clock_guides.py DATABASE PATTERN COUNT
"""
import odb,sys,re
db=odb.dbDatabase.create(); odb.read_db(db,sys.argv[1]); b=db.getChip().getBlock(); u=b.getDbUnitsPerMicron()
pat=re.compile(sys.argv[2])
rows=[]
for n in b.getNets():
    if n.getSigType()!="CLOCK" or not pat.search(n.getName()): continue
    gs=list(n.getGuides())
    if not gs: continue
    bylayer={}
    for g in gs:
        bb=g.getBox(); L=g.getLayer().getName()
        bylayer[L]=bylayer.get(L,0)+ (max(bb.dx(),bb.dy()))/u
    xs=[];ys=[]
    for t in n.getITerms():
        f,x,y=t.getAvgXY(); xs.append(x/u); ys.append(y/u)
    hp=(max(xs)-min(xs))+(max(ys)-min(ys))
    tot=sum(v for k,v in bylayer.items())
    rows.append((tot/hp if hp>0 else 0,n.getName(),len(xs),hp,tot,bylayer))
rows.sort(reverse=True)
for r in rows[:int(sys.argv[3])]:
    print("%-28s pins %3d hpwl %6.1f guide %6.1f ratio %4.2f  %s"%(r[1],r[2],r[3],r[4],r[0]," ".join("%s:%.0f"%(k,v) for k,v in sorted(r[5].items()))))
