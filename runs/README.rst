Runs
====

Every run that decided something is listed here, failed ones too. Timing is
at the slow corner (SS, 0.63 V, 100 C) with 5% OCV and 35 ps setup
uncertainty, with ideal clocks until the clock tree is built. The commit is
the one whose RTL and scripts made the run. Records of single runs are in the
files named in the last column.

======== ========== ========= ============= ======== ========= ====== ======== ===== ==================== =========================
Run      Level      Commit    Stage         WNS ps   TNS ns    Hold   Overflow DRC   Area                 Record
======== ========== ========= ============= ======== ========= ====== ======== ===== ==================== =========================
synth-1  mre_slice  0e03cd1   synthesis     \-       \-        \-     \-       \-    20,554 cells         first_synthesis.rst
synth-1  mre_top    0653e54   synthesis     \-       \-        \-     \-       \-    64,160 cells         first_synthesis.rst
place-1  mre_slice  1a52240   placement     +76.9    0         \-     \-       \-    50.8%, 100.9x200.1   first_synthesis.rst
place-1  mre_top    1a52240   placement     -200.3   -44.6     \-     \-       \-    82%, 879.2x246.2     top_placement.rst
place-2  mre_slice  cb320da   placement     +53.8    0         \-     \-       \-    51.2%, 99.7x197.6    top_placement.rst
place-2  mre_top    cb320da   placement     +30.0    0         \-     \-       \-    81%, 59,681 cells    top_placement.rst
place-3  mre_top    ab3fc1e   placement     +53.0    0         \-     \-       \-    81%, 54,749 cells    top_placement.rst
bench-1  mre_top    7052944   RTL bench     \-       \-        \-     \-       \-    43.5 GB/s, 15 cyc.   throughput.rst
bench-2  mre_top    e44d6cf   RTL bench     \-       \-        \-     \-       \-    54.4 GB/s, 15 cyc.   throughput.rst
place-4  mre_slice  2f87489   placement     +54.9    0         \-     \-       \-    51%, 22,528 placed   top_placement.rst
place-4  mre_top    2f87489   placement     +49.9    0         \-     \-       \-    79%, 75,446 placed   top_placement.rst
route-1  mre_slice  db7eba0   routed, GDS   +42.4    0         +5.6   0        0     52.8%, 99.7x197.6    slice_signoff_1.rst
route-2  mre_slice  655c6e4   routed, GDS   +56.7    0         +12.9  0        0     53%, 99.7x197.6      slice_signoff_1.rst
route-2  mre_top    655c6e4   global route  -58      -2.8      +10.0  19,023   \-    50 um spine          top_route.rst
route-3  mre_slice  655c6e4   sign-off      +68.0    0         +12.2  0        0     53.4%, 99.7x197.6    slice_signoff_2.rst
route-3  mre_top    02923cc   routed, GDS   +47.4    0         +10.2  1        0     74%, 869.7x270.0     top_route.rst
route-3  mre_top    02923cc   sign-off      \-       \-        \-     \-       \-    partial, 2 fails     top_signoff_1.rst
route-4  mre_slice  a382352   sign-off      +50.3    0         +12.1  0        0     SIGNOFF PASS         clock_balance.rst
route-4  mre_top    8e0f8f4   routed, GDS   +30.8    0         +10.9  4        0     block skew 107.5     clock_balance.rst
route-5  mre_slice  becc295   sign-off      +55.2    0         +12.4  0        0     SIGNOFF PASS         slice_signoff_3.rst
route-5  mre_top    becc295   routed, GDS   +57.3    0         +12.8  4        0     block skew 105.7     top_signoff_2.rst
route-6  mre_top    becc295+  routed        \-       \-        \-     4        1     dropped              top_signoff_2.rst
route-7  mre_top    2034956   sign-off      +50.2    0         +12.1  4        0     28 pass, levels      top_signoff_2.rst
route-8  mre_slice  becc295   sign-off      +55.2    0         +12.4  0        0     SIGNOFF PASS, inside top_signoff_2.rst
route-8  mre_top    2034956   sign-off      +50.2    0         +12.1  4        0     28 pass, IR 1.008%   top_signoff_2.rst
route-9  mre_slice  7683687   sign-off      +59.9    0         +10.9  0        0     SIGNOFF PASS         a0_closure.rst
route-9  mre_top    7683687   routed, GDS   +72.4    0         +10.6  4        2     sign-off drc fails   a0_closure.rst
route-10 mre_top    fe84cae   sign-off      +95.7    0         +11.7  2        0     27 pass, ir, record  a0_closure.rst
b0-1     mre_slice  a3b76ca   sign-off      +49.1    0         +12.4  0        0     SIGNOFF PASS         b0.rst
b0-1     mre_top    fe84cae   sign-off      +23.6    0         +12.2  3        0     SIGNOFF OPEN, goals  b0.rst
route-10 mre_top    fe84cae   sign-off      +95.7    0         +11.7  2        0     --record, goals open release.rst
rel-0    mre_slice  7683687   release       +59.9    0         +10.9  0        0     A0, SIGNOFF PASS     release.rst
rel-0    mre_slice  a3b76ca   release       +49.1    0         +12.4  0        0     B0, SIGNOFF PASS     release.rst
rel-0    mre_top    fe84cae   release       +23.6    0         +12.2  3        0     B0, FAIL: goals      release.rst
cts-1    mre_top    34556b1+  routed        \-       \-        \-     \-       \-    block skew 110.0     a0_closure.rst
cts-2    mre_top    34556b1+  routed        \-       \-        \-     \-       \-    block skew 109.2     a0_closure.rst
cts-3    mre_top    34556b1+  global route  \-       \-        \-     6        \-    slices 58 ps late    a0_closure.rst
cts-4    mre_top    34556b1+  clock tree    \-       \-        \-     \-       \-    slices 57 ps late    a0_closure.rst
cts-5    mre_top    34556b1+  clock tree    \-       \-        \-     \-       \-    slices 27 ps late    a0_closure.rst
rel-1    mre_slice  34556b1   release       +59.9    0         +10.9  0        0     A0, SIGNOFF PASS     release.rst
rel-1    mre_slice  34556b1   release       +49.1    0         +12.4  0        0     B0, SIGNOFF PASS     release.rst
rel-1    mre_top    34556b1   release       +95.7    0         +11.7  2        0     A0, FAIL: goals      release.rst
rel-1    mre_top    34556b1   release       +23.6    0         +12.2  3        0     B0, FAIL: goals      release.rst
drc-2    mre_top    34556b1   drc, seed 2   \-       \-        \-     \-       0     A0, 470 windows      release.rst
drc-3    mre_top    34556b1   drc, seed 3   \-       \-        \-     \-       0     A0, 470 windows      release.rst
out-0    mre_top    467d61b+  global route  -628.9   -426.5    \-     468,311  \-    107 rows, 3.80:1     top_outline.rst
out-1    mre_top    467d61b+  global route  -690.2   -664.5    \-     476,963  \-    long nets M6-M7      top_outline.rst
out-2    mre_top    467d61b+  global route  -656.2   -808.5    \-     157,018  \-    channel rows, grid   top_outline.rst
out-3    mre_top    467d61b+  global route  -839.8   -615.0    \-     192,540  \-    ingress spread       top_outline.rst
out-4    mre_top    467d61b+  global route  -783.0   \-        \-     229,039  \-    link regions         top_outline.rst
out-5    mre_top    467d61b+  global route  -807.0   \-        \-     761,234  \-    link, line regions   top_outline.rst
h-200    mre_top    467d61b+  global route  -117.1   -1.5      +8.9   76       \-    out-2 at 200 rows    top_outline.rst
h-230    mre_top    467d61b+  global route  -5.4     0         +10.2  52       \-    out-2 at 230 rows    top_outline.rst
pol-1    mre_top    467d61b+  synthesis     \-       \-        \-     \-       \-    rtl check fails      top_outline.rst
cts-6    mre_top    467d61b+  global route  +36.9    \-        +11.2  18       \-    pin buffers          a0_closure.rst
cts-7    mre_top    467d61b+  routed        +51.2    0         +12.0  4        \-    block skew 102.8     a0_closure.rst
cts-8    mre_top    467d61b+  routed        +51.2    0         +12.0  4        \-    block skew 100.2     a0_closure.rst
cts-9    mre_top    467d61b+  routed        +96.2    0         +10.6  3        0     block skew 98.1      a0_closure.rst
route-11 mre_top    a95e0b6   routed, GDS   +96.2    0         +10.6  3        0     block skew 98.1      a0_closure.rst
b0-2     mre_top    a95e0b6   routed, GDS   +5.7     0         +12.6  6        0     block skew 92.9      a0_closure.rst
rel-2    mre_slice  b429b80   release       +59.9    0         +10.9  0        0     A0, SIGNOFF PASS     release.rst
rel-2    mre_slice  b429b80   release       +49.1    0         +12.4  0        0     B0, SIGNOFF PASS     release.rst
rel-2    mre_top    b429b80   release       +103.9   0         +10.4  3        0     A0, FAIL: goals      release.rst
rel-2    mre_top    b429b80   release       +23.5    0         +11.9  6        0     B0, FAIL: goals      release.rst
drc-4    mre_top    b429b80   drc, seed 2   \-       \-        \-     \-       0     A0, 470 windows      release.rst
drc-5    mre_top    b429b80   drc, seed 2   \-       \-        \-     \-       0     B0, 470 windows      release.rst
rec-1    mre_slice  b429b80   record        +59.9    0         +10.9  \-       \-    A0, csv renewed      release.rst
rec-1    mre_slice  b429b80   record        +49.1    0         +12.4  \-       \-    B0, csv unchanged    release.rst
rec-1    mre_top    b429b80   record        +103.9   0         +10.4  \-       \-    A0, csv renewed      release.rst
rec-1    mre_top    b429b80   record        +23.5    0         +11.9  \-       \-    B0, csv renewed      release.rst
wires-1  mre_top    9c94c52+  global route  -741.5   \-        \-     607,024  \-    107 rows, M6 buses   wires.rst
wires-2  mre_top    9c94c52+  global route  -677.5   \-        \-     318,570  \-    repeaters locked     wires.rst
wires-3  mre_top    9c94c52+  global route  -696.8   \-        \-     784,190  \-    one entry a bit      wires.rst
wires-4  mre_top    9c94c52+  global route  -789.2   \-        \-     719,531  \-    spine nets M2-M5     wires.rst
wires-5  mre_top    9c94c52+  global route  -1133.8  \-        \-     392,836  \-    916-1,164 M7/edge    wires.rst
synth-2  mre_slice  ea62cec   synthesis     \-       \-        \-     \-       \-    19,400 cells         rework.rst
synth-2  mre_top    ea62cec   synthesis     \-       \-        \-     \-       \-    46,659 cells         rework.rst
synth-3  mre_top    6c98d18   synthesis     \-       \-        \-     \-       \-    48,585 cells         rework.rst
bench-tc mre_top    6c98d18   RTL bench     \-       \-        \-     \-       \-    54.41 GB/s, 15 cyc.  rework.rst
s20-1    mre_slice  ea62cec   sign-off      +34.1    0         +11.9  0        1     FAIL: drc, record    rework.rst
s20-2    mre_slice  c980ca0   routed, GDS   +32.7    0         +10.9  0        0     50.20%, from M2      rework.rst
top20-1  mre_top    ea62cec+  global route  -667.4   \-        \-     127,115  \-    plan's set-up        top_2_0.rst
top20-4  mre_top    ea62cec+  global route  -528.6   \-        \-     114,966  \-    ports at the ends    top_2_0.rst
top20-5  mre_top    ea62cec+  global route  -368.3   \-        \-     8,726    \-    spine M6 open        top_2_0.rst
top20-9  mre_top    ea62cec+  global route  -255.3   \-        \-     12,938   \-    launch at 2,3,4,5    top_2_0.rst
top20-10 mre_top    ea62cec+  global route  -385.5   \-        \-     130,248  \-    spine M6 closed      top_2_0.rst
top20-12 mre_top    ea62cec+  global route  -262.1   \-        \-     28,521   \-    final, f49615e       top_2_0.rst
top20-13 mre_top    6c98d18   global route  -203.8   \-        +5.9   1,084    \-    window table copies  top_2_0.rst
top20-14 mre_top    6c98d18+  global route  \-       \-        \-     41,903   \-    M6 closed outside    top_2_0.rst
top20-15 mre_top    6c98d18+  global route  \-       \-        \-     27,949   \-    M6 closed at columns top_2_0.rst
h-170    mre_top    a0183aa+  global route  \-       \-        \-     9        \-    170 rows, 3.54:1     top_2_0_heights.rst
h-185    mre_top    a0183aa+  global route  -295.6   -48.3     +11.0  6        \-    185 rows, 3.48:1     top_2_0_heights.rst
h-200    mre_top    a0183aa+  global route  -175.7   \-        \-     3        \-    200 rows, 3.43:1     top_2_0_heights.rst
top20-16 mre_top    2db947e+  global route  -159.1   -15.1     \-     766      \-    slice grid 0.432 um  top_2_0_route.rst
top20-17 mre_top    2db947e+  global route  -231.9   -34.2     \-     8        \-    185 rows, 3.48:1     top_2_0_route.rst
top20-18 mre_top    2db947e+  global route  -210.5   -30.0     \-     23       \-    M6 straps in step    top_2_0_route.rst
top20-19 mre_top    2db947e+  global route  -217.4   -34.9     \-     102      \-    spine M6 300-580 um  top_2_0_route.rst
top20-20 mre_top    2db947e+  global route  -261.6   -25.9     \-     8        \-    spine M6 280-590 um  top_2_0_route.rst
top20-21 mre_top    2db947e+  routed        -52.7    -0.80     +10.3  2        0     rows clear of straps top_2_0_route.rst
top20-22 mre_top    2db947e+  routed, trial -119.1   -2.47     +10.2  16       0     107 rows, 3.80:1     top_2_0_route.rst
top20-23 mre_top    2db947e+  routed, GDS   -54.4    -0.47     +10.7  1        0     185 rows, 80%        top_2_0_route.rst
top20-24 mre_top    2db947e+  routed, GDS   -82.2    -0.49     +10.2  0        0     LVT wire cells       top_2_0_route.rst
top20-25 mre_top    2db947e+  routed, trial -373.3   -26.1     +10.1  13       0     107 rows, 3.80:1     top_2_0_route.rst
s20-3    mre_slice  b496197   routed, GDS   +9.7     0         +13.2  0        0     A0, main's RTL       top_2_0_route.rst
top20-26 mre_top    b496197   global route  -47.1    -1.26     +9.8   466      \-    107 rows, M5 straps  top_2_0_route.rst
dens-1   mre_top    b496197+  global route  -72.9    -1.47     +9.1   1,053    \-    density 0.50         top_2_0_route.rst
top20-27 mre_top    5868941   global route  -60.5    -0.89     +10.4  0        \-    M3 straps            top_2_0_route.rst
top20-28 mre_top    ef8dc70   global route  -49.0    -1.04     +6.4   61       \-    line buffers         top_2_0_route.rst
launch-1 mre_top    ef8dc70+  global route  -291.3   -59.65    +0.6   868      \-    launch slices 3, 4   top_2_0_route.rst
top20-29 mre_top    a9f73de   routed, GDS   +1.0     0         +10.4  5        0     no crosstalk cures   top_2_0_route.rst
top20-30 mre_top    8af060c   routed, GDS   +1.5     0         +10.3  3        0     87%, 3.80:1          top_2_0_route.rst
s20-4    mre_slice  8af060c   routed, GDS   +18.6    0         +12.0  0        0     B0                   top_2_0_route.rst
top20-31 mre_top    8af060c   global route  -146.2   -10.27    +5.2   10       \-    B0, 3.94:1           top_2_0_route.rst
top20-32 mre_top    8af060c+  routed, trial -118.6   -4.33     +1.0   10       0     B0, allowance 10     top_2_0_route.rst
bench-f  mre_top    81ae554   RTL bench     \-       \-        \-     \-       \-    54.41 GB/s, 15 cyc.  faults.rst
s22-1    mre_slice  d611339   sign-off      +12.5    0         +11.9  0        0     A0 28 pass           faults.rst
s22-1    mre_slice  d611339   sign-off      +21.2    0         +12.0  2        0     B0 goals 56.106%     faults.rst
s22-2    mre_slice  8de75db   sign-off      +12.5    0         +11.9  0        0     A0 28 pass, record   faults.rst
s22-2    mre_slice  8de75db   sign-off      +17.5    0         +12.5  2        0     B0 SIGNOFF PASS      faults.rst
top-a0-1 mre_top    154323c   sign-off      -7.1     -0.01     \-     3        \-    stopped, slack fails faults.rst
top-a0-2 mre_top    258a29a   sign-off      +6.4     0         +6.3   3        0     27 pass; ir, levels  faults.rst
strap-1  mre_top    80ac104+  routed, GDS   +15.7    0         +10.2  \-       3,038 channel straps, 1st  top_ir.rst
ir-1     mre_top    9e94807   sign-off      +10.6    0         +7.6   6        \-    slack only           top_ir.rst
ir-2     mre_top    9e94807   sign-off      \-       \-        \-     \-       \-    IR 0.81%, 0.85%      top_ir.rst
gds-1    mre_slice  9e94807   sign-off      +12.5    0         +11.9  0        0     A0 SIGNOFF PASS      top_ir.rst
gds-1    mre_slice  9e94807   sign-off      +17.5    0         +12.5  2        0     B0 SIGNOFF PASS      top_ir.rst
own-a0-1 mre_top    9e94807   own checks    +14.5    0         +8.4   \-       \-    clock tree fails     top_ir.rst
top-a0-3 mre_top    9e94807   sign-off      +10.6    0         +7.6   6        0     SIGNOFF PASS (29)    top_ir.rst
mut-1    mre_top    9e94807+  mutants       \-       \-        \-     \-       \-    control 18 of 20     top_ir.rst
mut-2    mre_top    9397856   mutants       \-       \-        \-     \-       \-    control 20 of 20     top_ir.rst
cts20-1  mre_top    ce2b501   routed, GDS   +14.5    0         +10.3  6        0     skew 128.6 ps        top_clock_2_0.rst
cts20-2  mre_top    da90a11+  global route  -22.8    -0.16     -4.0   453      \-    slice port buffer    top_clock_2_0.rst
cts20-3  mre_top    da90a11   global route  -57.7    -0.67     +9.8   4        \-    skew 112.4 at tree   top_clock_2_0.rst
b0top-1  mre_top    61b9fc8+  global route  -53.2    -1.14     +3.2   27       \-    B0, A0's netlist     top_b0.rst
b0top-2  mre_top    61b9fc8+  global route  -49.7    -0.19     +9.4   10       \-    and A0's places      top_b0.rst
b0top-3  mre_top    61b9fc8   routed, GDS   +17.1    0         +10.1  5        0     places legalized     top_b0.rst
own-b0-1 mre_top    61b9fc8   own checks    +12.4    0         +9.0   \-       \-    chain 8 trace fails  top_b0.rst
own-b0-2 mre_top    1e7b68e   own checks    +12.4    0         +9.0   \-       \-    clock tree fails     top_b0.rst
own-a0-2 mre_top    1e7b68e   own checks    +14.5    0         +8.4   \-       \-    clock tree fails     top_b0.rst
sb0-1    mre_slice  61b9fc8   sign-off      +17.5    0         +12.5  0        0     B0 SIGNOFF PASS (29) top_b0.rst
top-b0-1 mre_top    61b9fc8   sign-off      +13.8    0         +8.2   5        0     SIGNOFF PASS (30)    top_b0.rst
sa0-1    mre_slice  15803ff   sign-off      +12.5    0         +11.9  0        0     A0 SIGNOFF PASS (28) top_b0.rst
top-a0-4 mre_top    15803ff   sign-off      +10.6    0         +7.6   6        0     SIGNOFF PASS (29)    top_b0.rst
======== ========== ========= ============= ======== ========= ====== ======== ===== ==================== =========================

Placement figures before ``place-3`` came from working copies close to the
named commit, so they may not repeat exactly from it.
