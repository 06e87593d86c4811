# Brunnera-MRE

The multicast reduction engine of a scale-up PCIe switch. Peers write the
lines of a reduce window as 16-byte beats of eight BF16 elements; the engine
adds every member's contribution in FP32 and sends each reduced line, rounded
to BF16, once on one of two egress ports. It is built in ASAP7 at 850 MHz as
eight hardened slices (`mre_slice`, 64 SRAM macros in all) under a top level
(`mre_top`). Revision A0 is in progress; B0, the same design in an outline
4% shorter, follows once A0 is signed off.

![Routed mre_top, revision A0: eight slices along the north, the spine below](doc/images/mre_top_a0.png)

## Targets and results

Timing is at SS (0.63 V, 100 C) with 5% OCV and 35 ps of setup
uncertainty. Paths through the SRAMs rest on the kit's typical-only Liberty
with a 10% derate, so those figures, like the SRAM power behind the IR drop,
are estimates. The run names are those of runs/README.rst; the figures of
`route-3` come from commit 02923cc (top) and from the slice's second whole
sign-off run (runs/slice_signoff_2.rst).

| Target | Limit | Measured | Run |
|---|---|---|---|
| Sustained ingress throughput | at least 54.0 GB/s | 54.41 GB/s | bench `+test=workload`, slice sign-off |
| Latency, last contribution to first egress beat | at most 16 cycles | 15 | bench `+test=latency` |
| Testbench, coverage, mutants | every run; 90% lines and branches; 26 of 30 and 14 of 20 | 12 of 12; 100% and 99.5%; 90% and 95% | slice sign-off |
| Slice setup and hold slack, routed | not negative | +68.0 ps, +12.2 ps | `route-3`, sign-off |
| Top setup and hold slack, routed | not negative | setup met in every mode; hold -67.6 ps in shift mode (sign-off) | `route-3` |
| Slice synthesized cells | at most 81,000 (1.5 x 54,000) | 19,742 | `place-2` |
| Top synthesized cells | at most 57,000 (1.5 x 38,000) | 54,749 | `place-3` |
| Slice utilization, A0 | 50% | 50.3% on the scan netlist, 53.4% routed | doc/checks.rst, `route-3` |
| Channels between slices | at most 12 um | 10.04 um | doc/checks.rst |
| Top outline | about 4:1 | 3.22:1 (869.67 x 270.00 um), open | `route-3` |
| Slice insertion and skew | 350 ps, 80 ps | 237 ps, 29 ps (own flops, sign-off) | `route-3` |
| Block insertion and skew | 595 ps, 100 ps | 553 ps, 153 ps with derates, open | `route-3` |
| SLVT share | at most 28% | 0% | doc/checks.rst |
| Static IR drop, slice | 2.0% (of the 3% per rail) | 1.66% | `route-3`, sign-off |
| Slice DRC, LVS, routing | no marker | 0, pass, 0 | `route-3`, sign-off |
| Sign-off | SIGNOFF PASS at every level | slice: every design check passes; top: reset crossing fails, run not ended | runs/ |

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

Revision A0 of both levels is routed to GDS with every hand-off view. The
design is not signed off. Figures are from commit 8a07309 and the runs it
names.

Closed:

- Specification (doc/plan.rst, doc/interface.rst, doc/slice.rst,
  doc/floorplan.rst), the design review table with the findings of two
  readings and of the layout (doc/design_review.rst), and the Murphi models
  (doc/models.rst).
- RTL of both levels with eight lanes; the testbench's twelve runs pass;
  throughput 54.41 GB/s and latency 15 cycles against 54.0 and 16.
- The slice's second whole sign-off run passed every design check, gate
  simulation, DRC, LVS and IR drop included; its only failures were two
  bookkeeping items, settled in 4060bf2, which leaves signoff/pending empty
  (runs/slice_signoff_2.rst). It has not been run again to show SIGNOFF PASS.
- CI (`make ci`) passes from a clean checkout in about 14 minutes.

Open:

- The top's first whole sign-off run had not ended when this session
  closed (runs/top_signoff_1.rst). Bench, gate simulation, equivalence, RTL
  match, LVS, coverage, mutants and placement passed; the reset crossing
  fails because synthesis merged the test-mode reset bypass into the
  handshake registers' logic; setup passes everywhere, hold misses by
  67.6 ps in shift mode on the reset pin into its synchronizer, and five
  port buffers miss slew or capacitance limits (signoff/pending). Routing,
  DRC and IR drop were not reported; an earlier partial run showed router
  spacing markers, to be read at the next run.
- Block clock skew reads 153 ps with derates against 100 ps: the top's tree
  balances the slice pins against the timing view's late insertion, not the
  slices' registers (runs/top_route.rst).
- The top outline is 3.22:1 against "about 4:1", because the top's 55,000
  cells need a 70.2 um spine to route; this needs the block owner's
  acceptance before the outline is frozen.
- The project's own checks (doc/checks.rst) last ran on the top's clock tree
  stage: flat setup missed by 25 ps on the APB crossing and flat hold in
  shift mode by 25 ps on the reset input; they must be run on the routed top.
- Members in lockstep reach 47.85 GB/s (88% of the port rate); only the
  staggered workload is bound by the goal (runs/throughput.rst).
- Three mutants survive: two change no pin in any reachable state, one only
  the lockstep throughput (tb/README.rst).
- RTL freeze is not declared; revision B0 is not started.
