# Brunnera-MRE

The multicast reduction engine of a scale-up PCIe switch. Peers write the
lines of a reduce window as 16-byte beats of eight BF16 elements; the engine
adds every member's contribution in FP32 and sends each reduced line, rounded
to BF16, once on one of two egress ports. It is built in ASAP7 at 850 MHz as
eight hardened slices (`mre_slice`, 64 SRAM macros in all) under a top level
(`mre_top`). Revision A0 is routed and judged at both levels, with its RTL
frozen; B0, the same design in an outline 4% shorter, follows.

![Routed mre_top, revision A0: eight slices along the north, the spine below](doc/images/mre_top_a0.png)

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty. Paths through the SRAMs rest on the kit's typical-only Liberty
with a 10% derate, so those figures, like the SRAM power behind the IR drop,
are estimates. The run names are those of runs/README.rst. The slice's
figures come from its whole sign-off run on commit becc295
(runs/slice_signoff_3.rst), the top's from its whole sign-off runs on commit
2034956 (`route-7`, and `route-8` on the same layout with the slice's own run
found; runs/top_signoff_2.rst), and the own checks from `make own-checks`
on that routed top.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress throughput | at least 54.0 GB/s | 54.41 GB/s | bench `+test=workload`, sign-off |
| Latency, last contribution to first egress beat | at most 16 cycles | 15 | bench `+test=latency` |
| Testbench, coverage, mutants | every run; 90% lines and branches; mutation bars | 12 of 12; 100% and 99.76%; passed, survivors answered in tb/README.rst | `route-7`, sign-off |
| Slice setup and hold slack, routed | not negative | +55.2 ps, +12.4 ps | `route-5`, sign-off |
| Top setup and hold slack, routed | not negative | +50.2 ps, +12.1 ps (hold at FF), both modes | `route-7`, sign-off |
| Flat setup and hold, SS and FF, both modes | not negative | setup +39.0 ps, hold +12.8 ps (FF) | own check, `route-7` |
| Slice synthesized cells | at most 81,000 (1.5 x 54,000) | 19,751 | `route-5`, sign-off size |
| Top synthesized cells | at most 57,000 (1.5 x 38,000) | 55,105 | `route-7`, sign-off size |
| Slice utilization, A0 | 50% | 50.29% on the scan netlist | own check, `route-5` |
| Channels between slices | at most 12 um | 10.04 um | own check, `route-7` |
| Top outline | about 4:1 | 3.22:1 (869.67 x 270.00 um), open | `route-7`, doc/plan.rst |
| Slice insertion and skew | 350 ps, 80 ps | 276.4 ps, 55.9 ps with derates | own check, `route-5` |
| Block insertion and skew | 595 ps, 100 ps | 567.4 ps, 105.7 ps with derates, open | own check, `route-7` |
| SLVT share | at most 28% | 0% | own check, `route-7` |
| Static IR drop | 2.0% slice, 1.0% top (of 3% a rail) | slice 1.66%; top 1.008% with the slices' own power, open | `route-5`, `route-8`, sign-off |
| DRC, LVS, routing | no marker | slice and top: 0, pass, 0 | `route-5`, `route-8`, sign-off |
| Scan shift through every chain | every chain | 12 chains at the top, 8 in the slice | own check, `route-7` |
| Sign-off | SIGNOFF PASS at every level | slice: SIGNOFF PASS; top: 28 checks pass, IR drop fails (1.008%), open | `route-5`, `route-8` |

## Using the repository

`make ci` is the test command (`.ci/run` calls it). It runs the sign-off
command's lock, design and bench checks on both levels, the slice from
synthesis through global placement with its checks and the equivalence proof
of the placed netlist, both levels placed, the early sign-off of each level
and the floorplan check. `make slice top` builds both levels to GDS with
their hand-off views, `make signoff` does that and then runs the sign-off
command on each level and the project's own checks (doc/checks.rst),
`make model`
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

Revision A0 of both levels is routed to GDS with every hand-off view, and
the RTL is frozen at commit cb6dce9 (doc/plan.rst, with the measured
outline of both levels). Figures are from commit 2034956 and the runs it
names; the slice inside it is the one of becc295.

Closed:

- Specification (doc/plan.rst, doc/interface.rst, doc/slice.rst,
  doc/floorplan.rst), the design review table with the findings of two
  readings and of the layout (doc/design_review.rst), and the Murphi models
  (doc/models.rst).
- RTL of both levels with eight lanes; the testbench's twelve runs pass;
  throughput 54.41 GB/s and latency 15 cycles against 54.0 and 16. The
  surviving mutants of both mutation checks are answered by tests or
  argued in tb/README.rst.
- The slice's whole sign-off run ends in SIGNOFF PASS
  (runs/slice_signoff_3.rst).
- The top's whole sign-off run (runs/top_signoff_2.rst) passed 28 checks,
  the crossings, slack in both modes at every corner, electrical, DRC,
  LVS and the bench among them, and IR drop at 0.31% with the slices
  counted from their views alone. Its levels check failed because
  the slice had been judged from a copy of its build outside the project,
  whose GDS that run does not record; the slice was judged again from
  inside the project (SIGNOFF PASS), and the levels check then passed in
  a run of its own (`--only levels`). The whole run of the top on that
  copy then passed levels and every other check but IR drop. Once each
  slice counts at its own run's power, the drop reads 1.008% against the
  top's 1.0% share, so the top is not signed off (signoff/pending).
- The own checks (doc/checks.rst, `make own-checks`) pass on the routed top
  for flat timing at SS and FF in both modes, scan shift through every
  chain, the four-state reset run, utilization, channels and SLVT share.
- CI (`make ci`) passes from a clean checkout with an empty HOME in about
  15 minutes.

Open:

- Block clock skew reads 105.7 ps with derates against 100 ps. The late
  arrivals span 48 ps, and the slices' clock pins can only be delayed in
  steps of the smallest buffer, about 23 ps (runs/clock_balance.rst,
  signoff/pending).
- The top outline is 3.22:1 against "about 4:1", because the top's 55,000
  cells need a 70.2 um spine to route; this needs the block owner's
  acceptance before the outline is frozen. At 260 rows the spine's global
  route leaves up to four single-track edges, which detailed routing has
  cleared in every kept run but not in every trial.
- The pin freeze check compares A0 with B0, which is not built yet.
- Members in lockstep reach 47.85 GB/s (88% of the port rate); only the
  staggered workload is bound by the goal (runs/throughput.rst).
- Revision B0 is not started.
