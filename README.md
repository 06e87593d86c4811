# Brunnera-MRE

The multicast reduction engine of a scale-up PCIe switch. Peers write the
lines of a reduce window as 16-byte beats of eight BF16 elements; the engine
adds every member's contribution in FP32 and sends each reduced line, rounded
to BF16, once on one of two egress ports. It is built in ASAP7 at 850 MHz as
eight hardened slices (`mre_slice`, 64 SRAM macros in all) under a top level
(`mre_top`). Two revisions ship: A0, and B0, the same RTL and netlists in an
outline 7.83 um (29 rows) shorter at the north edge.

![Routed mre_top on main, revision A0, at the locked outline: eight slices along the north, the spine below, the buses and egress lines over the slices](doc/images/mre_top_a0.png)

## Targets and results

Main holds release 2.0's RTL, which changes both levels so that the top fits
the locked outline, and the mends of four faults seen at its pins
(runs/faults.rst). It is not released. Timing is at SS (0.63 V, 100 C) with
5% OCV and 35 ps of setup uncertainty. Paths through the SRAMs rest on the
kit's typical-only Liberty with a 10% derate, so those figures, like the SRAM
power behind the IR drop, are estimates. Run names are those of
runs/README.rst. Both slices' layouts come from commit 8de75db (`s22-2`);
commit 9e94807 writes their GDS without dates and builds the A0 top, which
signs off (`gds-1`, `top-a0-3`, runs/top_ir.rst). Commit 61b9fc8 starts B0's
top from A0's finished netlist at A0's places, and B0 signs off at both
levels (`sb0-1`, `top-b0-1`, runs/top_b0.rst). The bench of 9397856 adds two
tests (`mut-2`). The later commits change the own checks' chain trace,
records and documents, and both A0 levels signed off again on 15803ff with
the same figures (`sa0-1`, `top-a0-4`).

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained ingress throughput, absorbed beats over the workload's steady part | at least 54.0 GB/s | 54.41 GB/s | 54.41 GB/s | bench `+test=workload`, sign-off, `sa0-1`, `sb0-1` |
| Latency, last contribution to first egress beat | at most 16 cycles | 15 | 15 | bench `+test=latency`, sign-off, `sa0-1`, `sb0-1` |
| Testbench, coverage, mutants | every run; 90% lines and branches; mutation bars | 12 of 12; slice mutants 90%, control 100%; top 100%, control 100% (20 of 20) | the same | sign-off, `sa0-1`, `sb0-1`, `top-a0-4`, `top-b0-1` |
| Slice setup and hold, routed | not negative | +12.5 ps, +11.9 ps | +17.5 ps, +12.5 ps | sign-off, `sa0-1`, `sb0-1` |
| Top setup and hold, routed | not negative | +10.6 ps, +7.6 ps | +13.8 ps, +8.2 ps | sign-off `top-a0-4`, `top-b0-1` |
| Flat setup and hold, SS and FF, both modes | not negative | setup +14.5 ps, hold +8.4 ps (FF) | setup +12.4 ps, hold +9.0 ps (FF) | own check, `own-a0-2`, `own-b0-2` |
| Slice synthesized cells | at most 81,000 (1.5 x 54,000) | 19,576 | 19,575 (A0's netlist) | sign-off size, `sa0-1`, `sb0-1` |
| Top synthesized cells | at most 57,000 (1.5 x 38,000) | 48,332 (48,260 by the size check) | 48,264 by the size check (A0's netlist) | sign-off size, `top-a0-4`, `top-b0-1` |
| Slice utilization | 50% A0, about 52% B0 | 50.34% on the scan netlist | 52.42% on the scan netlist | own check, `own-a0-2`, `own-b0-2` |
| Channels between slices | at most 12 um | 10.04 um (9.61 um at channels 0 and 6) | the same | own check, `own-a0-2`, `own-b0-2` |
| Slice outline | at most 19,800 um2 | 99.684 x 197.640 um, 19,701.5 um2 | 99.684 x 189.810 um, 18,921.0 um2 | sign-off goals, `sa0-1`, `sb0-1` |
| Top outline | at least 3.8:1, at most 199,100 um2 | 869.67 x 228.69 um, 3.80:1, 198,885 um2, goals pass | 869.67 x 220.86 um, 3.94:1, 192,075 um2, goals pass | sign-off goals, `top-a0-4`, `top-b0-1` |
| Block insertion and skew | 595 ps, 100 ps | 635.8 ps, 128.6 ps, not met (slices 321.0 ps and 74.7 ps from their pins) | 589.5 ps, 111.0 ps, skew not met | own check at SS, `own-a0-2`, `own-b0-2`; pending |
| SLVT share | at most 28% | 0% | 0% | own check, `own-a0-2`, `own-b0-2` |
| Static IR drop | 2.0% slice, 1.0% top (of 3% a rail) | slice 1.66%, top 0.81% VDD, 0.85% VSS | slice 1.66%, top 0.85% VDD, 0.82% VSS | sign-off, `sa0-1`, `top-a0-4`, `sb0-1`, `top-b0-1` |
| DRC, LVS, routing | no marker | slice pass; top pass (401 of 2,001 windows) | slice pass; top pass (401 of 2,001 windows) | sign-off, `sa0-1`, `top-a0-4`, `sb0-1`, `top-b0-1` |
| Scan shift through every chain | every chain | 12 chains at the top, 8 in the slice | the same, on B0's netlists | own check, `own-a0-2`, `own-b0-2` |
| B0 against A0 | same pins, equivalent netlists | | 604 slice and 1,333 block pins equal; both netlists proved equal; frozen passes at both levels | own checks pin-freeze, equivalence, `own-b0-2`; sign-off frozen, `sb0-1`, `top-b0-1` |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS (28); top: SIGNOFF PASS (29) | slice: SIGNOFF PASS (29); top: SIGNOFF PASS (30) | `sa0-1`, `top-a0-4`, `sb0-1`, `top-b0-1` |

The project's own checks ran on both revisions' layouts (`make own-checks`,
`own-a0-2`, `own-b0-2`): all pass but the clock tree, whose skew across the
block misses its limit in both revisions and whose insertion misses it in
A0 (runs/top_clock_2_0.rst). `make signoff` was not run end to end on main;
its parts were run one by one on the same build (runs/top_b0.rst).

### Release 1.1

Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty. Paths through the SRAMs rest on the kit's typical-only Liberty
with a 10% derate, so those figures, like the SRAM power behind the IR drop,
are estimates. Run names are those of runs/README.rst. A0's slice comes
from commit 7683687 (`route-9`) and B0's from commit fe84cae (`b0-1`);
later commits rebuild both to the same layouts. Both tops come from commit
a95e0b6 (`route-11`, `b0-2`), whose clock tree and routing stages release
1.1 changed. Every figure in the table was given by the release run `rel-2`
(`make signoff SIGNOFF_FLAGS=--release` from a clean clone of release 1.1,
commit b429b80, with build/ empty; runs/release.rst): sign-off figures from
each configuration's release run, the rest from the own checks that ran
beside it.

| Target | Limit | A0 | B0 | Run |
|---|---|---|---|---|
| Sustained ingress throughput, absorbed beats over the workload's steady part | at least 54.0 GB/s | 54.41 GB/s | 54.41 GB/s | bench `+test=workload`, sign-off, `rel-2` |
| Latency, last contribution to first egress beat | at most 16 cycles | 15 | 15 | bench `+test=latency`, sign-off, `rel-2` |
| Testbench, coverage, mutants | every run; 90% lines and branches; mutation bars | 12 of 12; mutants 90% slice, 96.7% top | 12 of 12; mutants 90% slice, 96.7% top | sign-off, `rel-2` |
| Slice setup and hold, routed | not negative | +59.9 ps, +10.9 ps | +49.1 ps, +12.4 ps | `route-9`, `b0-1`, sign-off in `rel-2` |
| Top setup and hold, routed | not negative | +103.9 ps, +10.4 ps | +23.5 ps, +11.9 ps | `route-11`, `b0-2`, sign-off in `rel-2` |
| Flat setup and hold, SS and FF, both modes | not negative | setup +48.9 ps, hold +10.6 ps (FF) | setup +5.7 ps, hold +12.6 ps (FF) | own check, `route-11`, `b0-2`, `rel-2` |
| Slice synthesized cells | at most 81,000 (1.5 x 54,000) | 19,751 | 19,750 (A0's netlist) | sign-off size, `rel-2` |
| Top synthesized cells | at most 57,000 (1.5 x 38,000) | 55,207 | 55,206 (A0's netlist) | sign-off size, `rel-2` |
| Slice utilization | 50% A0, about 52% B0 | 50.29% on the scan netlist | 52.37% on the scan netlist | own check, `rel-2` |
| Channels between slices | at most 12 um | 10.04 um | 10.04 um | own check, `rel-2` |
| Slice outline | at most 19,800 um2 | 99.684 x 197.640 um, 19,701.5 um2 | 99.684 x 189.810 um, 18,921.0 um2 | sign-off goals, `rel-2` |
| Top outline | at least 3.8:1, at most 199,100 um2 | 3.22:1, 234,811 um2, pending | 3.32:1, 228,001 um2, pending | sign-off goals, `rel-2`; attempts `out-0` to `out-5`, runs/top_outline.rst |
| Slice insertion and skew | 350 ps, 80 ps | 305.9 ps, 60.4 ps with derates | 288.0 ps, 51.3 ps with derates | own check, `rel-2` |
| Block insertion and skew | 595 ps, 100 ps | 584.3 ps, 98.1 ps | 560.9 ps, 92.9 ps | own check at SS, `rel-2` |
| SLVT share | at most 28% | 0% | 0% | own check, `rel-2` |
| Static IR drop | 2.0% slice, 1.0% top (of 3% a rail) | slice 1.66%, top 0.53% | slice 1.66%, top 0.53% | sign-off, `rel-2` |
| DRC, LVS, routing | no marker | slice pass; top pass (two draws of 470 of 2,349 windows: default and seed 2) | slice pass; top pass (two draws of 470 of 2,349 windows: default and seed 2) | sign-off, `rel-2`; seed 2 `drc-4`, `drc-5` (runs/release.rst) |
| Scan shift through every chain | every chain | 12 chains at the top, 8 in the slice | the same, on B0's netlists | own check, `rel-2` |
| B0 pins and netlists against A0 | equal | | 603 slice and 1,333 block pins equal; both netlists proved equal | own checks pin-freeze, equivalence; sign-off frozen; `rel-2` |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS; top: SIGNOFF FAIL on the outline goals alone (29 pass) | slice: SIGNOFF PASS; top: SIGNOFF FAIL on the outline goals alone (30 pass) | `rel-2`, `--release` |

## Using the repository

`make ci` is the test command (`.ci/run` calls it). It runs the sign-off
command's lock, design and bench checks on both levels, the slice from
synthesis through global placement with its checks and the equivalence proof
of the placed netlist, both levels placed, the early sign-off of each level
and the floorplan check. `make slice top` builds both levels of the
revision in `REV` (a0 by default, or b0) to GDS with their views, and
`make handoff` gathers the hand-off views into `build/handoff/REV`
(doc/integration.rst). `make signoff` builds A0 and then B0 to GDS, each
with its hand-off views (B0 starts from A0's netlists and pins),
then runs the sign-off command on both slices side by side and on both tops
beside the project's own checks of each revision (signoff/mre_slice.toml,
mre_top.toml, mre_slice-b0.toml, mre_top-b0.toml; doc/checks.rst).
`SIGNOFF_FLAGS=--release` makes every run a release run, and
`SIGNOFF_FLAGS=--record` renews runs/signoff.csv. `make model`
runs the protocol models (it needs the Debian package rumur), and
`make images` draws the pictures.

The project needs the installed sign-off command `signoff`, which judges
every level (signoff/*.toml), OpenROAD and KLayout for pictures and GDS,
Verilator, Yosys, and the tools that tools/README.rst names for synthesis,
placement and routing, simulation and equivalence. Build output goes to
`build/`, which is never committed.

| Folder | Contents |
|---|---|
| rtl/ | SystemVerilog of both levels and the wrappers |
| sim/ | simulation models of the two SRAM macros |
| tb/, model/ | testbench and reference model; Murphi models in model/murphi |
| constraints/ | SDC by level, mode, clock and interface |
| flow/, tools/ | one Tcl script per stage; tool commands and notes |
| designs/, signoff/ | design descriptions and sign-off configurations |
| doc/ | plan, interface, slice ports, floorplan, models, design review |
| runs/ | the table of runs and a record of each run that decided something |

## Status

Main is release 2.0 in progress and is not released. Its RTL (ea62cec to
6c98d18) changes both levels so that the top can fit the locked outline:
egress by request and grant with a skid in each merge, the slices' line
outputs ORed onto one bus a half, no link registers, and a copy of the
window table for each pair of ingress ports (doc/plan.rst, runs/rework.rst).
Four faults found at its pins are mended (5632e59 to aa924e6,
runs/faults.rst): sender rule 5 (one open line of a window in each slice and
set), one reservation a slice for a line refused for a way or an output
queue line, a sweep that frees its slice before it waits for egress, and
APB response fields that a core reset keeps. Each fault has a testbench
case that fails on 2db947e and passes now (fault 1's case fails with the
senders of rules 1 to 4, `+sender_rules=4`), and the message model checks
rule 5 and the reservation (doc/models.rst). The top routes at the locked
outline (runs/top_2_0_route.rst). With an M3 strap pair copied across each
channel its static drop fell from 1.61% to 0.85%, and A0's top ends in
SIGNOFF PASS (`top-a0-3`, runs/top_ir.rst). B0's top now starts from A0's
finished netlist without its layout cells, at A0's places, so it keeps the
logic that A0's repairs rebuilt, and both B0 levels end in SIGNOFF PASS
(`sb0-1`, `top-b0-1`, runs/top_b0.rst). Every level of both revisions is
routed to GDS with its hand-off views (`make handoff`). The RTL freeze stays
lifted for release 2.0 (doc/plan.rst).

Open (signoff/pending and below):

- The block's clock skew misses its limit of 100 ps in both revisions
  (128.6 ps in A0, 111.0 ps in B0), and A0's insertion misses 595 ps
  (635.8 ps). The top's delay chains count clock gates as flops, and the
  slice's SRAM clock balance makes 40 flops of every slice late. A trial
  tree that mends both left the skew at 112.4 ps and was taken back
  (runs/top_clock_2_0.rst).
- Control mutant 91 is caught only through the slice run's watchdog: with
  it, the run's four-port case livelocks at its present timing. No run
  bounds a line's wait for its link (tb/README.rst).
- A second window's sweep still waits behind a held egress of the first
  (doc/design_review.rst, R31).
- The two-member rate falls below its floor for one seed of 32 outside the
  run's own (tb/README.rst).
- Two message model runs take about six minutes, past the five that the
  others keep to (doc/models.rst).

Release 1.1 is commit b429b80; release 1.0 (commit 34556b1) stays
buildable from its commit. Release 1.1 changed the top's clock tree and
routing stages, not the RTL, the slice or any pin. Both revisions of both
levels are routed to GDS with every hand-off view, and the RTL is frozen at
commit cb6dce9 (doc/plan.rst). `make signoff SIGNOFF_FLAGS=--release` from
a clean clone of b429b80 with build/ empty (`rel-2`, runs/release.rst)
gave:

| Configuration | Release run |
|---|---|
| mre_slice-a0 | SIGNOFF PASS, 29 passed |
| mre_slice-b0 | SIGNOFF PASS, 30 passed |
| mre_top-a0 | SIGNOFF FAIL, 29 passed; failed: goals (die_area_um2, die_aspect, both pending) |
| mre_top-b0 | SIGNOFF FAIL, 30 passed; failed: goals (die_area_um2, die_aspect, both pending) |
| own checks, A0 and B0 | all pass |

The slices are signed off. The tops are not: they fail the outline goals
alone, which are on the pending list.

Closed in release 1.1:

- Specification (doc/plan.rst, doc/interface.rst, doc/slice.rst,
  doc/floorplan.rst, doc/integration.rst), the design review table with the
  findings of two readings, of the layout and of the plan's review of the
  rework (doc/design_review.rst, rows R1 to R21, S1 to S5, C1 to C6, L1 to
  L7, B1 and B2), and the
  Murphi models (doc/models.rst).
- RTL of both levels with eight lanes; the testbench's twelve runs pass;
  throughput 54.41 GB/s and latency 15 cycles against 54.0 and 16. The
  surviving mutants are answered by tests or argued in tb/README.rst.
- Both slices end in SIGNOFF PASS in release runs (`rel-2`).
- Block clock skew (release 1.1): a buffer at every slice clock pin,
  sized so that the slices' latest registers meet, and delays at the roots
  of the top's own subtrees bring it to 98.1 ps in A0 and 92.9 ps in B0
  against 100 ps (105.9 and 100.7 ps in release 1.0), with insertion 584.3
  and 560.9 ps against 595 ps, read at SS and FF in both modes
  (runs/a0_closure.rst). Its pending row is removed.
- The top's drop at the slices' centres: the M7 straps at a 5.4 um pitch
  (runs/a0_closure.rst). The worst drop is 0.53% on both revisions.
- The top's router does not route on M1, whose jogs broke V0.M1.AUX.3
  twice in route-9's DRC sample (runs/a0_closure.rst).
- B0: A0's pins and scan netlists at both levels, proved equal by the
  equivalence tool and held by the sign-off's frozen check (runs/b0.rst).
- The own checks pass on both revisions for flat timing, clock tree, scan
  shift, four-state reset, utilization, channels, SLVT share, and for B0
  the pin freeze, its self-test and the equivalence (`rel-2`).
- CI (`make ci`) passed from clean clones of 1523019 and 0dc5142 with an
  empty HOME (runs/release.rst).
- After rel-2, a rebuild of 1523019 from an empty build/ gave the same
  layouts; on it a second DRC draw (seed 2) passed on each top (`drc-4`,
  `drc-5`), and runs/signoff.csv was renewed from the 1.1 layouts (`rec-1`,
  runs/release.rst).

Open in release 1.1:

- The top's outline: 3.22:1 and 234,811 um2 in A0 (3.32:1, 228,001 um2 in
  B0) against at least 3.8:1 and at most 199,100 um2. Six attempts at the
  goal's 107-row spine for release 1.1 (long nets on M6 and M7, rows in the
  channels with a lighter spine grid, the ingress pins spread, link and line
  registers held under their slices) left 157,018 tracks of overflow at
  best (468,311 before), and spines of 200 and 230 rows still overflowed;
  the top's 55,000 cells and their short wires fill M2 and M4 in the spine
  (runs/top_outline.rst).

Known weaknesses of release 1.1:

- B0's flat setup margin is thin: +5.7 ps at SS (+23.5 ps in the sign-off
  run, which times the slices by their views).
- The top's last repair on routed wires runs with scan_en free, so that it
  sees the scan-enable tree. Its setup figure then counts the scan-enable
  paths, which only shift mode times, at the functional period (-2.6 ns in
  rel-2's A0 top, against +96.2 ps with scan_en held), and it ends short of
  its setup target. Setup on routed wires is met without it; the figures
  were read from rel-2's build.
- The 5 ps that the tree stage lets off two slices below a shared buffer is
  an estimate, not checked pair by pair (runs/a0_closure.rst).
- The top lets six single global-route tracks through to detailed routing
  (four before release 1.1); the routing check judges them.

Not a check failure, but below the port rate: members in lockstep reach
47.85 GB/s (88% of the port rate); only the staggered workload is bound by
the goal (runs/throughput.rst).
