# Brunnera-MRE

The multicast reduction engine of a scale-up PCIe switch. Peers write the
lines of a reduce window as 16-byte beats of eight BF16 elements; the engine
adds every member's contribution in FP32 and sends each reduced line, rounded
to BF16, once on one of two egress ports. It is built in ASAP7 at 850 MHz as
eight hardened slices (`mre_slice`, 64 SRAM macros in all) under a top level
(`mre_top`). Revision A0 is in progress; B0, the same design in an outline
4% shorter, follows once A0 is signed off.

![Placed mre_top, revision A0](doc/images/mre_top_a0.png)

## Targets and results

Figures are from commit 2f87489 unless the row says otherwise. Timing
is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup uncertainty, with
ideal clocks: no clock tree is built yet. Paths through the SRAMs rest on
the kit's typical-only Liberty with a 10% derate, so those figures are
estimates.

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress throughput | at least 54.0 GB/s | 54.41 GB/s | bench, `+test=workload` |
| Latency, last contribution to first egress beat | at most 16 cycles | 15 | bench, `+test=latency` |
| Testbench, mutants, coverage | every run passes; 26 of 30 and 14 of 20 mutants | 12 of 12 runs; mutants and coverage pass, 6 survivors | sign-off command, e44d6cf |
| Slice placed worst slack, SS | within 5% of 1,176 ps (-59 ps) | +54.9 ps | runs/ `place-4` |
| Top placed worst slack, SS | within 5% of 1,176 ps (-59 ps) | +49.9 ps | runs/ `place-4` |
| Top synthesized cells | at most 57,000 (1.5 x 38,000) | 54,749 | runs/ `place-3` (e44d6cf) |
| Slice synthesized cells | at most 81,000 (1.5 x 54,000) | 19,742 | runs/ `place-2` |
| Slice utilization, A0 | 50% | 50.0% at the floorplan, 51% placed | runs/ `place-4` |
| Channels between slices | at most 12 um | 10 um | doc/floorplan.rst |
| Top outline | about 4:1 | 3.25:1 with the 67.5 um spine that routes (open) | runs/top_route.rst |
| Insertion delay, skew | 595 / 350 ps, 100 / 80 ps | not built | |
| SLVT share | at most 28% | not measured | |
| Static IR drop | 3% per rail | not measured | |
| DRC, LVS, sign-off | SIGNOFF PASS at every level | not run | |

## Using the repository

`make ci` is the test command (`.ci/run` calls it). It runs the sign-off
command's lock, design and bench checks on both levels, the slice from
synthesis through global placement with its checks and the equivalence proof
of the placed netlist, both levels placed, the early sign-off of each level
and the floorplan check. `make slice top` builds both levels, `make model`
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

A0 is placed at both levels on the designed floorplan, with all 64 macros,
and meets timing at SS with ideal clocks. The RTL, the testbench, the
reference model and the protocol models are complete for A0 and pass; CI
(`make ci`) passes in about 13 minutes. The design is not signed off.

Closed:

- Specification (doc/plan.rst, doc/interface.rst, doc/slice.rst,
  doc/floorplan.rst), the design review table (doc/design_review.rst) and the
  Murphi models (doc/models.rst).
- RTL of both levels with eight lanes; the testbench's twelve runs pass;
  the sign-off command's bench, coverage and mutant checks pass on both
  levels (three surviving mutants are listed in tb/README.rst).
- Sustained throughput 54.41 GB/s and latency 15 cycles, against 54.0 and 16.
- Synthesis, floorplan, grid, scan swap and stitching, placement, the early
  sign-off of both levels and the floorplan check, all in CI.

Open:

- The slice is routed to GDS, and its first whole sign-off run passed 25
  checks (timing +42.4 ps setup and +5.6 ps hold, DRC, LVS, IR drop 1.66%
  against 2.0%, power, coverage, mutants) and failed three: buffers at the
  scan outputs, gate simulation from all ones (fixed since in the RTL's
  assertion guard) and the record (runs/slice_signoff_1.rst, signoff/pending).
- The top's clock tree is built, but its global route overflows in the
  middle of the spine, so the top has no routed database, GDS or sign-off
  run yet.
- The project's own sign-off scripts (doc/checks.rst) run on the slice and on
  the top's clock tree stage: scan shift through all chains, SLVT share and
  channels pass; flat setup at SS misses by 25 ps on the APB crossing, flat
  hold in shift mode by 25 ps on the reset input, and block skew reads
  107.6 ps against 100 ps, all before the top is routed.
- RTL freeze is not declared; revision B0 is not started.
- Members in lockstep reach 47.85 GB/s (88% of the port rate); only the
  staggered workload is bound by the 54 GB/s goal (runs/throughput.rst).
