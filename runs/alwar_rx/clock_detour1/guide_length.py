# Guide length and layers of the nets listed in a detours.tcl output (argument 2) in a guide file (argument 1)
import sys
names=[l.split()[0] for l in open(sys.argv[2])]
txt=open(sys.argv[1]).read().split('\n')
i=0; res={}
while i<len(txt):
    n=txt[i].strip()
    if n in names and i+1<len(txt) and txt[i+1].strip()=='(':
        j=i+2; tot=0; lay={}
        while txt[j].strip()!=')':
            x0,y0,x1,y1,l=txt[j].split(); w=int(x1)-int(x0); h=int(y1)-int(y0); tot+=max(w,h)-min(w,h); lay[l]=lay.get(l,0)+1; j+=1
        res[n]=(round(tot/1000,1),lay); i=j
    i+=1
for n in names: print(n, res.get(n))
