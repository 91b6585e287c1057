.. ----------------------------------------------------------------------------
.. r33_goal_trials.rst : release 2.0 trials on the cell area and power goals
.. ----------------------------------------------------------------------------

r33 release 2.0 trials on the area and power goals
==================================================

Run r33 is the series of layout builds that followed the release run r32,
which failed the release bars on two goals alone: cell area 9,727.6 um2
against 9,700 and power 46.741 mW against 46.5 (runs/r32_release.rst). The
placed-cell target of make measure (55,000) was missed too, at 55,051.

Each trial was a flow build from the stage that its change touched to the
final database, in a build folder of its own, from the synthesized netlist
and early stages of r32 (the same content, so the same results). Cell area
and counts come from the final DEF, with the masters' LEF sizes, which gave
r32's 9,727.6 um2 exactly; placed cells leave out the 380 spares, as make
measure does. Setup is the flow's own figure at SS on the final database
(stage 11 log), which read 20.1 ps on r32 against sign-off's 20.8 ps. Power
is ``signoff run signoff/panay_xc.toml --only power`` on three builds. Trial x
was also measured with make measure in full. Builds at 4 and 8 threads gave
byte-identical final DEFs (trial d), as in r31 and r32.

Causes
------

Power. Of r32's 14.06 mW beyond the twenty register files, 5.78 mW was the
clock network and 6.13 mW the registers (sign-off's power/instances.tsv).
The core tree's leaves took 3.1 mW: 422 leaf buffers at 4 uW each of
internal power, and the switching of 9,471 register clock pins and their
wires. The tree builder aimed at 33 ps of slew at the register pins
(LPN-0154: 64 pins a leaf at most, the slew bound first), which makes many
small clusters. At 40 ps the leaves drive more registers each: the clock
power fell to 5.394 mW (trial d) and the power to 46.368 mW. The macro clock
buffers (BUFx16f, 9 uW of internal power each) became BUFx12f; a BUFx8 took
the macro clock pins to 94.5 ps at SS (trial c).

Hold cells. In r32, 339 of the 676 hold cells sat on the holding-to-launch
paths of the transmit ports. At FF the holding registers, behind the port's
holding clock gate, were clocked 18 ps ahead of the launch flops (150.1
against 168.4 ps mean arrival), and at SS 36 ps. The transmit tree landed
34 ps after the core mean on placement estimates, since the divider's
output register, inverter and tx root mux were LVT; in SLVT the same tree
landed 4 ps before it (trial a). Delay cells ahead of each holding gate now
bring the holding registers to the launch flops (within 9 ps), and the
offset of the transmit tree is set from both sides: delay cells ahead of the
divider raise it, delay cells ahead of the core tree's first buffer lower it,
and of three SLVT delay cells the one nearest the aim is kept. The second
group was in map_derive: 300 slot_list registers are fed over one NOR2 from
slot_q registers behind 60 small clock gates, a path shorter than the hold
uncertainty and margin, and took 90 to 346 hold cells from build to build.
The tree gathered those gates on leaf nets of their own, and a delay cell
ahead of each such leaf buffer lets the gated registers launch 14 ps after
the registers that they feed (trial w: 64 hold cells there).

Repair ahead of detailed routing. laypnr's setup repair at the route stage
resized about 8,000 cells and put in 650 to 760 buffers for 13 to 16 failing
endpoints (RSZ-9969 says it sizes the whole design there). Kept to the
failing paths by a hook in tools/, with the whole repair run after it where
paths still fail, it cost less area in trials t and w.

Trials
------

Placed cells leave out the spares. Hold is the hold cell count. Setup is the
flow's worst at SS.

====  ========================================================  ======  =========  ======  ========  ====
No.   Change                                                    Placed  Area um2   Hold    Setup ps  Kept
====  ========================================================  ======  =========  ======  ========  ====
r32   release run                                               55,051  9,727.6    676     +20.1     --
a     divider path in SLVT (tx offset 34 -> -4 ps, one delay    55,203  9,736.6    822     +16.9     yes
      cell added)
b     a, macro clock buffers BUFx8                               55,170  9,732.8    708     -4.6      no
c     b, tree slew aim 42 ps (macro pins 94.5 ps at SS)          55,350  9,746.5    988     +4.4      no
d     a, slew aim 40 ps, macro buffers BUFx12f, delay cells of   54,994  9,708.8    508     +13.5     yes
      three flavors; power 46.368 mW, clock 5.394 mW
e     d, upper tree buffers LVT                                  55,399  9,776.1    938     +18.7     no
f     e, every leaf LVT                                          55,184  9,774.8    767     +13.6     no
g     d, delay cells ahead of the holding gates                  54,774  9,702.7    363     +17.6     yes
h     g, setup repair without pin swaps or rebuilt logic         54,838  9,715.5    392     +18.7     no
i     g, slew aim 42 ps and tx offset at least 17 ps             54,981  9,740.1    514     +13.6     no
j     g, tx offset at least 17 ps                                54,984  9,721.3    592     +12.2     no
k     g, clock-stage setup margin 0 ps                           54,676  9,718.0    371     +22.6     no
l     g, clock-stage setup margin 5 ps                           54,755  9,700.3    375     -4.8      no
m     g, input port buffers BUFx2 RVT (tx offset 40 ps)           55,084  9,713.7    739     +13.4     no
n     g, larger scan flops open to every repair                  55,171  9,739.3    1,087   +21.1     no
o     m and n                                                   55,785  9,807.8    1,709   +11.3     no
p     g, delay cells of the trees' SLVT flavor only              54,778  9,735.8    473     +19.1     yes
q     p and m (hold at FF 12.9 ps in the flow)                  55,015  9,694.9    682     +13.1     no
r     q, larger scan flops open to stage 6's design repair       55,015  9,694.9    682     +13.1     no
      (no change: the repair sized no register)
s     q, route-stage repair kept to failing paths                54,956  9,671.3    731     -17.4     no
t     p, route-stage repair kept to failing paths                54,729  9,696.0    478     +10.4     yes
u     s, delay cells ahead of the core tree, whole repair after  55,177  9,690.0    723     +7.0      no
      a repair that leaves paths failing; power 46.405 mW
v     u without the route-stage hook                             55,033  9,696.9    753     -5.6      no
w     u, tx offset aim 18 to 32 ps, delay cells ahead of the     54,868  9,678.4    582     +14.2     no
      gated slot_q leaves (shift slew 93.4 ps at SS)
x     w without the input port buffers of m                      54,701  9,691.3    424     +16.3     yes
y     w without the route-stage hook                             55,017  9,695.8    620     +23.3     no
====  ========================================================  ======  =========  ======  ========  ====

The cell area moved by up to 67 um2 (d to e) and the hold cells by up to 970
(m to o) between builds that differed in one setting, most of it in the setup
repair's rebuilt logic (0 to 90 um2) and in the hold cells of short paths
that miss the 25 ps of hold uncertainty and margin by a few picoseconds.
Trials e and f (slower tree buffers, 0.09 and 0.16 mW less clock power by
the flow's own estimate) and h, k, l (repair settings) were not kept, since
each lost area or setup against the trial it changed (d for e, g for h, k and
l; f changed e). The input port buffers of m and w saved
12.2 um2 as cells, but in trial w the scan_clk port buffer drove the 92 um net to
the scan-clock hub at 93.4 ps in shift at SS, over the 80 ps limit. The
larger scan flops of n and o went to the transmit launch flops, whose faster
launch cost hundreds of hold cells on the scan paths. Trial r showed that
the design repair sizes no register.

Result
------

Trial x is the layout of this record's commit, built by the record run r34.
make measure on it: placed cells 54,701 (limit 55,000), hold cells 424, tie
cells 94, 380 spare cells apart (0.69%, farthest point 18.67 um), standard
cell leakage 0.0676 mW at TT (limit 0.0953 mW), SLVT 6.6%, receive spread
36.0 ps (SS) and 23.2 ps (FF), transmit window 37.3 ps (SS) and 20.8 ps
(FF), trees core_clk 337/74, tx_clk 318/20, rx_clk0 to rx_clk2 223 to
247/14 to 28 ps, tx sinks 3.3 to 23.0 ps after the mean core sink (plan 0 to
40 ps), clock-path slew 66.7 ps at SS in both modes.

The core tree's skew grew from 36 to 74 ps (limit 80 ps), because the holding
registers and the gated slot_q registers are clocked after the others on
purpose; its insertion grew from 316 to 337 ps (limit 350 ps).
