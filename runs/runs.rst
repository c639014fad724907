Runs
====

Each row is one flow run at full size. WNS and TNS are setup at the slow
corner, hold is the hold WNS at the fast corner, and area is the design
area that the stage reports. Records of the runs that decided something
are beside this table.

=====  ======================  =========  ============  ========  =======  =========  ========  ==========  ==================
Run    Commit, L0_ENTRIES      Stage      WNS, ps       TNS, ps   Hold     Overflow   DRC       Area, um2   Record
=====  ======================  =========  ============  ========  =======  =========  ========  ==========  ==================
1      d9af4d9, 64             place      +29.8         0         -10.6    --         --        21,808      ``placement.rst``
2      e0fcfc8, 96             place      -56.8         -197.9    -9.7     --         --        23,914      ``placement.rst``
2      e0fcfc8, 96             cts        +46.3         0         +9.9     --         --        24,826      ``placement.rst``
2      e0fcfc8, 96             groute     +23.1         0         +10.1    0          --        24,958      ``placement.rst``
2      e0fcfc8, 96             route      --            --        --       0          8         --          ``placement.rst``
3      ea12022, 96             place      +61.4         0         -10.7    --         --        24,002      ``placement.rst``
3      ea12022, 96             cts        +4.5          0         +10.0    --         --        24,782      ``placement.rst``
3      6d303bd, 96             route      +29.1         0         +10.1    0          0         24,929      ``signoff.rst``
4      3558545, 96             route      +42.8         0         +10.0    0          0         24,844      ``signoff.rst``
5      82b9f63, 96             place      +61.1         0         -10.3    --         --        24,056      ``layout.rst``
5      82b9f63, 96             cts        +3.5          0         +10.0    --         --        24,819      ``layout.rst``
5      82b9f63, 96             groute     +24.7         0         +10.3    0          --        24,908      ``layout.rst``
5      82b9f63, 96             route      +26.9         0         +9.9     0          0         24,908      ``layout.rst``
5      82b9f63, 96             eco        +26.9         0         +9.7     0          0         24,908      ``layout.rst``
r1     df0356c, 96             place      +61.1         0         -10.3    --         --        24,056      ``signoff.rst``
r1     df0356c, 96             cts        +3.5          0         +10.0    --         --        24,819      ``signoff.rst``
r1     df0356c, 96             groute     +24.7         0         +10.3    0          --        24,908      ``signoff.rst``
r1     df0356c, 96             route      +26.9         0         +9.9     0          0         24,908      ``signoff.rst``
r1     df0356c, 96             eco        +26.9         0         +9.7     0          0         24,908      ``signoff.rst``
1.0    6c97676, 96             place      +61.1         0         -10.3    --         --        24,056      ``release.rst``
1.0    6c97676, 96             cts        +3.5          0         +10.0    --         --        24,819      ``release.rst``
1.0    6c97676, 96             groute     +24.7         0         +10.3    0          --        24,908      ``release.rst``
1.0    6c97676, 96             route      +26.9         0         +9.9     0          0         24,908      ``release.rst``
1.0    6c97676, 96             eco        +26.9         0         +9.7     0          0         24,908      ``release.rst``
1.1    c6e2513, 96             eco11 GR   +23.9         0         +10.3    0          --        --          ``eco.rst``
1.1    c6e2513, 96             eco11      +23.9         0         +10.0    0          0         24,947      ``eco.rst``
s1     d5139fc, 96             place      +19.7         0         -7.9     --         --        24,136      ``speed.rst``
s1     d5139fc, 96             cts        -15.9         -423.0    +10.0    --         --        24,932      ``speed.rst``
s1     d5139fc, 96             route      -12.2         -29.8     +10.3    0          0         25,052      ``speed.rst``
s1     d5139fc, 96             eco        -12.2         -29.8     +10.5    0          0         25,052      ``speed.rst``
s2     working copy, 96        place      +34.0         0         -10.6    --         --        24,224      ``speed.rst``
s2     working copy, 96        eco        +25.8         0         +6.3     0          0         24,993      ``speed.rst``
s3a    cde330e, 96             place      +26.4         0         -10.9    --         --        24,315      ``speed.rst``
s3a    cde330e, 96             cts        +16.0         0         +10.0    --         --        25,285      ``speed.rst``
s3a    cde330e, 96             eco        +32.0         0         +10.4    0          0         25,385      ``speed.rst``
s3     c5bf648, 96             cts        +10.5         0         +10.0    --         --        25,029      ``speed.rst``
s3     c5bf648, 96             eco        +26.3         0         +4.3     0          0         25,151      ``speed.rst``
s5     046314e, 96             groute     -0.3          -0.3      +10.7    0          --        25,151      ``speed.rst``
s5     046314e, 96             route      +26.3         0         +4.3     0          0         25,151      ``speed.rst``
s5     046314e, 96             eco        +25.2         0         +10.3    0          0         25,158      ``speed.rst``
p1     cd03389, 96             place      +34.3         0         -9.0     --         --        24,272      ``power.rst``
p1     cd03389, 96             cts        +11.7         0         +10.0    --         --        24,986      ``power.rst``
p1     cd03389, 96             eco        +29.2         0         +10.0    0          0         25,212      ``power.rst``
p2     e57fe7b, 96             place      +34.6         0         -11.4    --         --        24,449      ``power.rst``
p2     e57fe7b, 96             cts        +12.5         0         +10.0    --         --        25,033      ``power.rst``
p2     e57fe7b, 96             eco        +13.6         0         +8.1     0          0         25,184      ``power.rst``
p2d    working copy, 96        downsize   +11.4         0         +8.2     0          0         25,105      ``power.rst``
p3     working copy, 96        place      -134.1        -4039.1   -11.4    --         --        24,223      ``power.rst``
p3     working copy, 96        cts        -197.3        -15599.7  +3.5     --         --        24,881      ``power.rst``
p3     working copy, 96        eco        -52.7         -2951.8   +7.0     0          0         25,068      ``power.rst``
p4     working copy, 96        place      +34.6         0         -11.4    --         --        24,449      ``power.rst``
p4     working copy, 96        cts        +3.1          0         +10.0    --         --        25,018      ``power.rst``
p4     working copy, 96        eco        +6.7          0         +9.1     0          0         25,157      ``power.rst``
p5     working copy, 96        place      +34.6         0         -11.4    --         --        24,449      ``power.rst``
p5     working copy, 96        cts        +2.4          0         +10.1    --         --        24,986      ``power.rst``
p5     working copy, 96        eco        +9.4          0         +9.4     0          0         25,167      ``power.rst``
p5     working copy, 96        downsize   +2.4          0         +9.5     0          0         25,100      ``power.rst``
p6     75a81da, 96             place      +34.6         0         -11.4    --         --        24,449      ``power.rst``
p6     75a81da, 96             cts        +16.0         0         +10.0    --         --        25,000      ``power.rst``
p6     75a81da, 96             eco        +4.1          0         +9.4     0          0         25,149      ``power.rst``
p6     75a81da, 96             downsize   +4.1          0         +9.4     0          0         25,149      ``power.rst``
p7     1308fc9, 96             place      +33.8         0         -11.4    --         --        24,432      ``power.rst``
p7     1308fc9, 96             cts        +9.0          0         +10.1    --         --        24,984      ``power.rst``
p7     1308fc9, 96             eco        +2.3          0         +9.6     0          0         25,110      ``power.rst``
p7     1308fc9, 96             downsize   +4.6          0         +9.7     0          0         25,034      ``power.rst``
p8     1bd68d6, 96             place      +33.8         0         -11.4    --         --        24,432      ``power.rst``
p8     1bd68d6, 96             cts        +9.0          0         +10.1    --         --        24,984      ``power.rst``
p8     1bd68d6, 96             eco        +2.1          0         +9.5     0          0         25,110      ``power.rst``
p8     1bd68d6, 96             downsize   +5.1          0         +9.5     0          0         25,033      ``power.rst``
r20    4981f47, 96             place      +26.4         0         -10.9    --         --        24,315      ``release.rst``
r20    4981f47, 96             cts        +10.5         0         +10.0    --         --        25,029      ``release.rst``
r20    4981f47, 96             eco        +25.2         0         +10.3    0          0         25,158      ``release.rst``
r21    a5126ab, 96             place      +33.8         0         -11.4    --         --        24,432      ``release.rst``
r21    a5126ab, 96             cts        +9.0          0         +10.1    --         --        24,984      ``release.rst``
r21    a5126ab, 96             eco        +2.1          0         +9.5     0          0         25,110      ``release.rst``
r21    a5126ab, 96             downsize   +5.1          0         +9.5     0          0         25,033      ``release.rst``
v22    53c0097, 96             place      +33.8         0         -11.4    --         --        24,432      ``release.rst``
v22    53c0097, 96             cts        +9.0          0         +10.1    --         --        24,984      ``release.rst``
v22    53c0097, 96             eco        +2.1          0         +9.5     0          0         25,110      ``release.rst``
v22    53c0097, 96             downsize   +5.1          0         +9.5     0          0         25,033      ``release.rst``
c1     653bc11, 96             place      +22.9         0         -12.3    --         --        24,353      ``compact.rst``
c1     653bc11, 96             cts        +2.3          0         +10.0    --         --        24,882      ``compact.rst``
c1     653bc11, 96             groute     +7.3          0         +10.4    0          --        24,912      ``compact.rst``
c1     653bc11, 96             route      +23.2         0         +10.2    0          0         24,912      ``compact.rst``
c1     653bc11, 96             eco        +23.2         0         +10.1    0          0         24,912      ``compact.rst``
c1     653bc11, 96             downsize   +23.2         0         +10.1    0          0         24,912      ``compact.rst``
c2     working copy, 96        place      -62.4         -3337.3   -8.6     --         --        24,594      ``compact.rst``
c2     working copy, 96        cts        -73.8         -6328.2   +0.9     --         --        25,364      ``compact.rst``
c2     working copy, 96        groute     -93.7         -11199.4  +5.4     0          --        25,516      ``compact.rst``
3.0    2849fc7, 96             place      +22.9         0         -12.3    --         --        24,353      ``release.rst``
3.0    2849fc7, 96             cts        +2.3          0         +10.0    --         --        24,882      ``release.rst``
3.0    2849fc7, 96             eco        +23.2         0         +10.1    0          0         24,912      ``release.rst``
3.0    2849fc7, 96             downsize   +23.2         0         +10.1    0          0         24,912      ``release.rst``
sp1    8a81ce4, 96             place      +38.7         0         -11.4    --         --        24,501      ``spares.rst``
sp1    8a81ce4, 96             cts        +12.4         0         +10.1    --         --        25,146      ``spares.rst``
sp1    8a81ce4, 96             groute     +1.9          0         +10.0    0          --        25,120      ``spares.rst``
sp1    8a81ce4, 96             route      +17.4         0         +10.2    0          0         25,120      ``spares.rst``
sp1    8a81ce4, 96             eco        +17.4         0         +10.2    0          0         25,121      ``spares.rst``
sp1    8a81ce4, 96             downsize   +1.9          0         +10.2    0          0         25,043      ``spares.rst``
e32    0999f98, 96             edit       -41.6         -2,102.4  +9.9     --         --        25,043      ``eco32.rst``
e32    0999f98, 96             route      +1.6          0         +10.2    --         0         25,043      ``eco32.rst``
q1     9e6dbe8+order, 96       place      +26.2         0         -11.7    --         --        24,342      ``sram64.rst``
q2     9e6dbe8+order, 96       place      +17.3         0         -12.7    --         --        24,312      ``sram64.rst``
q3     9e6dbe8+order, 96       place      -1.3          -1.6      -10.6    --         --        24,385      ``sram64.rst``
q4     754770c, 96             cts        -23.6         -745.2    +10.0    --         --        24,886      ``sram64.rst``
q4     754770c, 96             route      -10.4         -115.5    +8.3     0          0         25,061      ``sram64.rst``
q4     754770c, 96             eco        -10.6         -120.9    +8.1     0          0         25,061      ``sram64.rst``
q4b    754770c+clock, 96       cts        -42.0         -1,525.1  +10.0    --         --        --          ``sram64.rst``
q5     754770c+clock, 96       cts        -9.7          -61.3     +10.1    --         --        24,810      ``sram64.rst``
q5     754770c+clock, 96       eco        +8.7          0         +8.1     0          0         24,923      ``sram64.rst``
q6     659381e, 96             cts        +10.9         0         +10.0    --         --        24,689      ``sram64.rst``
q6     659381e, 96             eco        +20.1         0         +10.1    0          0         24,897      ``sram64.rst``
q7     659381e+gap, 96         route      +32.3         0         +4.7     0          8         --          ``sram64.rst``
q8     3ee11c0+repair, 96      eco        +34.5         0         +9.6     0          0         24,934      ``sram64.rst``
q8     3ee11c0+repair, 96      downsize   +0.8          0         +9.6     0          0         24,818      ``sram64.rst``
q9     fa200a1, 96             downsize   +34.5         0         +9.6     0          0         24,934      ``sram64.rst``
q10    fa200a1+clock, 96       cts        -4.2          -19.7     +10.0    --         --        24,797      ``sram64.rst``
q11    fa200a1, 96             eco        +34.5         0         +9.6     0          0         24,934      ``sram64.rst``
q12    008c8da, 96             place      +25.5         0         -12.5    --         --        24,353      ``sram64.rst``
q12    008c8da, 96             cts        +14.9         0         +10.0    --         --        24,597      ``sram64.rst``
q12    008c8da, 96             route      +23.1         0         +3.1     0          0         24,732      ``sram64.rst``
q12    008c8da, 96             eco        +23.1         0         +10.5    0          0         24,752      ``sram64.rst``
q12    008c8da, 96             downsize   +23.1         0         +10.5    0          0         24,752      ``sram64.rst``
q13    9571f09, 96             eco        +23.1         0         +10.5    0          0         24,752      ``sram64.rst``
q13    9571f09, 96             downsize   +23.1         0         +10.5    0          0         24,752      ``sram64.rst``
u1     999ffcf, 96             place      -3.0          -3.0      -12.9    --         --        24,205      ``reset_entry.rst``
u1     999ffcf, 96             cts        +27.2         0         +10.0    --         --        24,663      ``reset_entry.rst``
u1     999ffcf, 96             groute     +25.7         0         +10.1    0          --        24,753      ``reset_entry.rst``
u1     999ffcf, 96             route      +37.7         0         +6.8     0          0         24,753      ``reset_entry.rst``
u1     999ffcf, 96             eco        +37.8         0         +6.2     0          0         24,754      ``reset_entry.rst``
u1     999ffcf, 96             downsize   +37.8         0         +6.2     0          0         24,754      ``reset_entry.rst``
u2a    999ffcf+margin, 96      place      +19.8         0         -12.3    --         --        24,250      ``reset_entry.rst``
u2a    999ffcf+margin, 96      cts        +12.1         0         +10.0    --         --        24,754      ``reset_entry.rst``
u2a    999ffcf+margin, 96      groute     +18.6         0         +10.1    0          --        24,860      ``reset_entry.rst``
u2a    999ffcf+margin, 96      route      +28.5         0         +7.5     0          0         24,860      ``reset_entry.rst``
u2     41f7662, 96             place      +21.9         0         -12.9    --         --        24,304      ``reset_entry.rst``
u2     41f7662, 96             cts        +7.5          0         +10.0    --         --        24,824      ``reset_entry.rst``
u2     41f7662, 96             groute     +11.6         0         +10.0    0          --        24,944      ``reset_entry.rst``
u2     41f7662, 96             route      +23.7         0         +8.6     0          0         24,944      ``reset_entry.rst``
u2     41f7662, 96             eco        +23.7         0         +8.6     0          0         24,944      ``reset_entry.rst``
u2     41f7662, 96             downsize   +23.7         0         +8.6     0          0         24,944      ``reset_entry.rst``
=====  ======================  =========  ============  ========  =======  =========  ========  ==========  ==================

Rows c1 and c2 are release 3.0's compact die (``compact.rst``): c1 is
the floorplan of ``make outline-plan``, with the south band 8.64 um deep,
built in the work tree whose flow files commit 653bc11 holds, and c2 is the
same with the south band 21.6 um deep, 2.2's split, in a work copy that
changed only that setting. Run c2 was stopped during detailed routing,
after its global route had shown the cause. Both are 229.554 by 153.360 um.
Run 3.0 is release 3.0's release run in a fresh clone of commit 2849fc7,
which repeats c1 figure for figure, with the same netlists and DEF.

Rows sp1 are release 3.1's first layout with the spare pool
(``spares.rst``), built in ``build/s31`` from the work tree whose flow
files commit 8a81ce4 holds. The closure run in ``build/compact`` at
commit c9ac964 and release 3.1's release run rebuilt it with the same
netlists and DEF, so they have no rows of their own.

Rows e32 are release 3.2's ECO on release 3.1's final database
(``eco32.rst``), in ``build/eco32``. The edit row times every net on
placement estimates, since the changed nets have no wires yet, and is no
measure of the layout; the same estimates put every tapped net at 269 ps
or more of setup slack. The route row is on the stage's own extraction,
where 3.1's database read +1.9 ps. The sign-off of e32 read +3.8 ps, as
for 3.1, and release 3.2's release run rebuilt it with the same netlist
and DEF, so it has no rows of its own.

Rows q are release 4.0 (``sram64.rst``). Rows q1 to q3 place the three
orders of the level-2 ways from commit 9e6dbe8's netlist, each with its
order in the settings. Rows q4 to q11 were built in copies of the tree of
the named commit with the one change that ``sram64.rst`` gives for the
run: the SRAM clock hook-up (q4b, q5, q10), the level-2 stack gap of
0.048 um (q7, stopped after routing with eight router markers), and the
downsizing stage's setup repair with 3ee11c0's band (q8). Row q9 is q8's
layout with the sizing off, as committed in fa200a1, and q11 is the
build of fa200a1 in the project's checkout, with the same figures. Rows
q12 are the build of commit 008c8da in the project's checkout, whose whole
sign-off recorded the ``btb_sram64`` rows of ``signoff.csv``, and rows q13
the closure run, the build of 9571f09, which routes the one net of q12's
wiring fault again and repeats every other figure.

Rows u are release 4.1 (``reset_entry.rst``). Rows u1 are the build of
commit 999ffcf, whose placement missed by 3.0 ps and failed CI's flow
check. Rows u2a are a copy of that tree with a setup margin of 10 ps in
the placement's repair, whose routed round stopped on an open net. Rows
u2 are the build of commit 41f7662 in the project's checkout, whose whole
sign-off recorded the ``btb_sram64`` rows of ``signoff.csv``. The build
before u1, of commit b2a59bc, stopped at the pool check after the
clock-tree stage and has no rows.

Rows s1 to s5 are the 1.2 GHz grade, timed at 833 ps (``speed.rst``).
Rows p1 to p6 are release 2.1's power recovery at 833 ps
(``power.rst``). Run p1 is the register gating alone, built from a work
tree of its commit, and p2 adds the upper address gating. Run p3 kept
setup repair to failing paths and missed timing, p4 sized down the roots
of gated branches and stitched the chains in floor order, and p5 added
the update port's delay cells and downsizing at a 6 ps margin. Run p2d is
downsizing at a 15 ps margin on a copy of p2's routed design. Run p6 is
p5's steps without the sized-down roots. Its downsizing stage resized no
cell, because the routed round left +4.1 ps, and its whole sign-off
failed ``electrical`` on the scan enable's tree. Run p7 keeps that tree
from repair after placement, and its whole sign-off failed ``electrical``
on the same tree, which had met its limits only on placement estimates.
Run p8 repairs the tree in the routed round and is the release layout.
Runs r20 and r21 are the rebuilds of releases 2.0 and 2.1 from their
commits in release 2.2's work (``make signoff-2.0`` and ``make
signoff-2.1``), and run v22 is release 2.2's release run in a fresh clone.
Release 2.2 changes no RTL, constraint or flow setting, so r21 and v22
repeat p8 figure for figure, with the same netlists and DEF. A second
rebuild of 2.1 from commit 8540856 (``make signoff-2.1``) gave r21's
figures again, with the same netlists and DEF, and has no rows of its own.
Run s3a is commit cde330e with the redirect branch's hold step off, and
run s5 repeats s3's stages up to routing and differs in the routed round.
Overflow counts the global route's edges that are short of tracks. In
s5, 1,617 edges exceed the derated capacity by 1,773 tracks, each with
free tracks left, and detailed routing left no marker.

Hold at placement is measured with ideal clocks, before the clock tree's
hold repair. The 1.1 rows are the ECO on 1.0's routed database: ``eco11
GR`` is after the netlist edit, placement and incremental global route,
with every net estimated, and ``eco11`` after the detailed route of the
changed nets, on extracted wires.

The route rows of runs 3 and 4 are not on extracted wires, although they
were first recorded so. The route stage extracted the wires but did not
hand them to the timer, which kept the global-route estimates. Since
commit 3b3b023 the stage writes the extraction to a SPEF and reads it
back, so the route and ECO rows of run 5 are extracted. The sign-off's
own extraction gave +34.5 ps of setup on run 5's layout.

Run 5 is the build of a fresh clone with an empty build folder, and is
the layout that the whole sign-off run passed on. Runs r1 and 1.0 are
builds of fresh clones too, of later commits that changed no RTL or
layout setting, and every stage's figures equal run 5's. Run 1.0 is
release 1.0.
