import math, random
random.seed(7)
ATAN=[round(math.atan(2**-i)/(2*math.pi)*2**24) for i in range(16)]
def C(d): return round(math.cos(2*math.pi*d/65536)*65536)
def S(d): return round(math.sin(2*math.pi*d/65536)*65536)
def sx(v,bits=16): return v-(1<<bits) if v>>(bits-1) else v
def cordic(b):
    q=b>>14; r=b&0x3fff; x=39797; y=0; z=r<<8
    for i in range(16):
        d=1 if z>=0 else -1
        x,y,z=x-d*(y>>i),y+d*(x>>i),z-d*ATAN[i]
    return [(x,y),(-y,x),(-x,-y),(y,-x)][q]
spokes=[]
az=1000
def add(az,hd=0,nu=0,step=0x4000,ox=0,oy=0,tx=0,ty=0,gap=1024,thr=16,standby=0):
    spokes.append(dict(az=az&0xffff,hd=hd&0xffff,nu=nu,step=step,ox=ox&0xffff,oy=oy&0xffff,tx=tx&0xffff,ty=ty&0xffff,gap=gap,thr=thr,standby=standby))
add(1000)
for d in [5,5,5,-3,0,1,-1,2,-2,32,-32,33,16,-17,31]:
    az+=d; add(az)
for b in [0x3fff,0x4000,0x4001,0x7fff,0x8000,0xbfff,0xc000,0xffff,0x0000,0x2345,0x9abc,0xe001]:
    az=b; add(az)
az=0x1234
add(az,hd=0x4321,nu=1)
for d in [7,-9,20]:
    az+=d; add(az,hd=0x4321,nu=1,step=0x4000)
add(az+3,hd=0x4330,nu=0)
add(az+6,hd=0x4330,nu=0,step=0xffff,ox=-4000,oy=12345,tx=-32768,ty=32767,gap=0,thr=0)
add(az+9,step=0x0001,ox=0x7fff,oy=-1,tx=5,ty=-5,gap=2047,thr=255)
add(az+40,step=0x8000,ox=-100,oy=-200,tx=300,ty=-400,gap=100,thr=200)
# run on past the 64th and 128th spoke
while len(spokes)<140:
    az+=random.randint(-32,32)
    add(az,step=0x8000,ox=random.randint(-2048,2047),oy=random.randint(-2048,2047),tx=random.randint(-500,500),ty=random.randint(-500,500),gap=random.randint(0,2047),thr=random.randint(0,255))
add(az+4,step=0x8000,standby=1)
add(az+8,step=0x8000)
c=s=0; bprev=0; index=0; prev=None
rows=[]
for sp in spokes:
    b=(sp['az']+(sp['hd'] if sp['nu'] else 0))&0xffff
    d=sx((b-bprev)&0xffff)
    seed=sp['standby'] or index%64==0 or abs(d)>32
    if seed:
        cn,sn=cordic(b); g=0
    else:
        cn=(c*C(d)-s*S(d))>>16; sn=(s*C(d)+c*S(d))>>16; g=d>>1
    cg=(cn*C(-g)-sn*S(-g))>>16; sg=(sn*C(-g)+cn*S(-g))>>16
    st=sp['step']
    dx=(st*sn)>>16; dy=-((st*cn)>>16); gdx=(st*sg)>>16; gdy=-((st*cg)>>16)
    X0=((256<<16)+(sx(sp['ox'])<<12)+(sx(sp['tx'])<<12))%(1<<28)
    Y0=((256<<16)+(sx(sp['oy'])<<12)+(sx(sp['ty'])<<12))%(1<<28)
    assert X0&0xfff==0 and Y0&0xfff==0
    gap_en=int((not seed) and g!=0)
    clear=int(prev is not None and (st!=prev[0] or sp['nu']!=prev[1]))
    for v in (dx,dy,gdx,gdy,cn,sn): assert -(1<<17)<=v<(1<<17)
    rows.append((sp,X0>>12,Y0>>12,dx&0x3ffff,dy&0x3ffff,gdx&0x3ffff,gdy&0x3ffff,gap_en,clear,int(seed)))
    c,s,bprev,index,prev=cn,sn,b,index+1,(st,sp['nu'])
out=open('/work/main/tests/conversion/setup_vectors.svh','w')
out.write("// Spoke setup expected descriptors\n\n")
out.write(f"localparam int SPOKES = {len(rows)};\n\n")
out.write("// azimuth heading north_up step offset_x offset_y translation_x translation_y gap threshold standby\n")
out.write("// x0 y0 dx dy gap_dx gap_dy gap_enable clear_first seeded\n")
out.write("localparam logic [255:0] VECTORS [SPOKES] = '{\n")
lines=[]
for (sp,x0,y0,dx,dy,gdx,gdy,ge,cf,sd) in rows:
    fields=[(sp['az'],16),(sp['hd'],16),(sp['nu'],1),(sp['step'],16),(sp['ox'],16),(sp['oy'],16),(sp['tx'],16),(sp['ty'],16),(sp['gap'],11),(sp['thr'],8),(sp['standby'],1),
            (x0,16),(y0,16),(dx,18),(dy,18),(gdx,18),(gdy,18),(ge,1),(cf,1),(sd,1)]
    val=0; width=0
    for v,w in fields:
        val=(val<<w)|v; width+=w
    lines.append(f"  256'h{val:064x}")
out.write(",\n".join(lines)+"\n};\n")
print("fields width",width,"spokes",len(rows),"seeds",sum(r[9] for r in rows),"gap on",sum(r[7] for r in rows),"clears",sum(r[8] for r in rows))
