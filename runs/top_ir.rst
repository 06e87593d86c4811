The A0 top's IR drop and the levels check
=========================================

The A0 top's whole sign-off ``top-a0-2`` (258a29a) failed two checks, both
on the pending list: the static drop, 1.61% on VDD and 1.58% on VSS against
1.0%, and levels, because no slice run had judged the GDS that the top read.
This record covers the mends and the runs that judged them.

Where the drop came from
------------------------

The worst instances were the bus repeaters at the foot of channel 5
(651.78, 72.09 um). The drop analysis of ``top-a0-2`` (its current file,
read here) put up to 0.219 mA through each join of the channel's one VDD
strap at x = 654.94 um to the M6 straps above it, at 5.4 um steps up the
channel. Each join is a stack of one V3 cut, one V4 cut and one two-bar V5
via, about 35 ohm at the sign-off's figures, so some 7.6 mV of the 10.1 mV
lay in those stacks. At the top's M3 pitch of 5.4 um the 9 um channels hold
one strap pair (channels 2 and 5) or two (the others), and the repeaters of
the buses fill their rows. The areas over 1% were channels 2 and 5 (x = 315
to 335 and 645 to 665 um, y = 30 to 90 um) and the foot of channel 6.

The mend
--------

flow/grid.tcl copies each channel's strap pairs 2.736 um and 5.472 um to
either side, with their rail vias, their stacks to M6 and the stacks' M4
fill, between the channel's foot and the core's top, clear of the channel's
edges by 0.3 um and of every other pair by 1 um. The step is 19 times
0.144 um, the common pitch of M3 and M5, so the copies meet the tracks as
the originals do. Eleven pairs were added, so each channel holds three or
four. The spine keeps its 5.4 um pitch, whose routing was the reason for the
M3 straps (runs/top_2_0_route.rst).

flow/gds.py now writes the GDS without the dates in its header, so a layout
written again from the same DEF is the same file, and the slice's own
sign-off names the GDS that the top reads.

Runs
----

======== ========= ========================= ============================================
Run      Commit    What                      Result
======== ========= ========================= ============================================
strap-1  80ac104+  first form, routed        each strap copied alone, no M4 fill: two
                                             copies 0.09 um apart in channel 0 and others;
                                             3,038 detailed-route violations (M4 min area
                                             1,110, V5 cut spacing 444, M3 short 4 ...);
                                             dropped
ir-1     9e94807   --only ir,slack           slack pass, setup +10.6 ps, hold +7.6 ps; ir
                                             could not run, since the slice's run beside it
                                             had emptied build/signoff/mre_slice
ir-2     9e94807   --only ir                 VDD 0.81% (5.1 mV at bus_launch_437, 285.28,
                                             25.11 um), VSS 0.85% (5.35 mV); pass
gds-1    9e94807   slice A0, whole, --record SIGNOFF PASS, 28 passed, figures as s22-2
gds-1    9e94807   slice B0, whole, --record SIGNOFF PASS, 29 passed, figures as s22-2
own-a0-1 9e94807   make own-checks REV=a0    all pass but clock-tree (below)
top-a0-3 9e94807   top A0, whole, --record   SIGNOFF PASS, 29 passed (below)
mut-1    9e94807+  --only bench,coverage,    the bench with the two new cases placed early:
                   mutants                   control 18 of 20, 91 and 108 survived
mut-2    9397856   --only bench,coverage,    the bench of 9397856: bench 16 of 16, coverage
                   mutants                   100%, mutants 30 of 30, control 20 of 20
======== ========= ========================= ============================================

The top's flow on 9e94807 took 6.5 minutes from the grid stage at 8 threads.
Its global route left 6 single tracks over, within the allowance of 6; the
routed repair ended at +14.6 ps and hold +10.3 ps by the flow's own reading,
and detailed routing and the finish stage ended with no violation. The slices'
DEFs did not change (the A0 slice's ``final.def`` has the hash that
``s22-2`` recorded), only their GDS files, whose dates are gone.

Own checks on the A0 layouts (``own-a0-1``)
-------------------------------------------

.. code-block:: text

   flat_timing: mre_top SS func worst slack 14.5 ps, total negative 0.0 ps   (setup)
   flat_timing: mre_top SS func worst slack 16.4 ps, total negative 0.0 ps   (hold)
   flat_timing: mre_top FF func worst slack 8.4 ps, total negative 0.0 ps    (hold)
   clock_tree: top late arrivals from the clock port: flops 573.5 to 635.8 ps, all sinks 573.5 to 635.8 ps, mean 595.2 ps; earliest early arrival 497.1 ps
   clock_tree: FAIL mre_top insertion 635.8 ps over 595 ps
   clock_tree: FAIL mre_top skew 128.6 ps over 100 ps
   slvt_share: block 0 of 281939 cells SLVT, 0.00%
   utilization: mre_slice 21628 instances, 9596.9 of 19064.0 um2, 50.34%
   utilization: mre_top 7 channels, widest 10.04 um
   scan_shift: pass   (8 slice chains; 12 top chains, 0 of 64 bits wrong on each)
   xcheck: PASS
   own-checks: FAIL clock-tree

Flat timing passes at SS and FF in both modes, and so do the SLVT share, the
utilization and channels, the scan shift of every chain and the four-state
reset check. The clock tree does not meet the requirements: the top's flops
see the clock 573.5 to 635.8 ps after the port, so the block's insertion is
635.8 ps against 595 ps and its skew 128.6 ps against 100 ps; inside the
slices the skew is 74.7 ps. Release 1.1 met both by construction
(runs/clock_balance.rst); release 2.0's tree was not balanced again, and no
mend was tried here. B0's own checks (pin freeze, equivalence) need B0's
top, which does not close.

The A0 top's whole sign-off (``top-a0-3``)
------------------------------------------

The run on 9e94807 (``--record``, with ``gds-1``'s slice run in
build/signoff/mre_slice and the pending rows for ir and levels taken off)
ended in SIGNOFF PASS:

.. code-block:: text

   PASS  slack        36 of 36 items passed
   PASS  power        4 of 4 items passed
           note: each mre_slice counts with the 37.84 mW of its own run
   PASS  ir           2 of 2 items passed
   PASS  drc          3 of 3 items passed
   PASS  levels       1 of 1 items passed
   PASS  goals        4 of 4 items passed
   PASS  mutants      2 of 2 items passed
           note: survivor 99 (control): rtl/slice/mre_lookup.sv:92: u_slice6.u_lookup.free_way[3] stuck at 0
           note: survivor 108 (control): rtl/top/mre_regs.sv:181: bit 117 of a constant inverted as the condition of 'window_base[window_index][57:32] <= request_wdata[25:0]', ...
   SIGNOFF PASS mre_top-a0: 29 passed; not applicable: frozen, antenna, rebuilt, faults, record

Its figures: setup +10.6 ps (ingress 3's launch data into slice 0's link),
hold +7.6 ps, static drop 0.81% on VDD and 0.85% on VSS, power 329.9 mW on
the workload with each slice at the 37.84 mW of its own run (``top-a0-2``
read 26.9 mW, the top's cells alone), 48,260 cells by the size check
(48,332 synthesized), die 869.67 x 228.69 um at 3.80:1 and 198,885 um2, DRC
on 401 of 2,001 windows with no judged marker, LVS, routing and levels
passing. runs/signoff.csv holds the figures (``--record``).

The mutation check of that run used the bench before 9397856 and left 99 and
108. 9397856 adds their tests; ``mut-2`` ran the bench, coverage and
mutation checks on the top with it, and the RTL and layouts did not change.
The first placement of the tests (``mut-1``), at the start of their runs,
changed the timing of the slice run's four-port case, which alone catches
control mutant 91, through the run's watchdog (tb/README.rst).
