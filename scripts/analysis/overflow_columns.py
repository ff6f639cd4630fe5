# ----------------------------------------------------------------------------
# overflow_columns.py : global-route overflow by 20 um column and band
# ----------------------------------------------------------------------------
# Run as: python3 scripts/analysis/overflow_columns.py CONGESTION_REPORT
# Sums the overflow of the report's global cells by direction (H, V), by
# band (N above y = 77 um, M from 47 to 77 um, S below 47 um) and by 20 um
# column of x.
import re,collections,sys
ov=collections.Counter()
txt=open(sys.argv[1]).read()
for m in re.finditer(r'violation type: (\w+) congestion.*?capacity:(\d+) usage:(\d+) overflow:(\d+).*?bbox = \(([\d.]+), ([\d.]+)\)',txt,re.S):
    d,c,u,o,x,y=m.group(1),int(m.group(2)),int(m.group(3)),int(m.group(4)),float(m.group(5)),float(m.group(6))
    band='N' if y>77 else ('M' if y>47 else 'S')
    ov[(d[0],band,int(x//20)*20)]+=o
for d in 'HV':
  for band in 'NMS':
    print(d,band,' '.join('%5d'%ov[(d,band,x)] for x in range(0,500,20)))
print('   ',' '.join('%5d'%x for x in range(0,500,20)))
