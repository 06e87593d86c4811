Own sign-off checks
===================

The sign-off command judges each level on its own. We check the rest
ourselves with seven short scripts in ``scripts/`` and two scripts in
``tools/``, each run by a target of ``scripts/checks.mk``, and
``make own-checks`` runs all of them for the revision in ``REV``. The pin
freeze, its self-test and the equivalence compare B0 with A0, so they run
with B0's checks. Every
script ends on a line ``NAME: pass``, and its target fails without that
line, so a check that could not run (a missing file, an unread report, a
crash) fails.

Checks
------

========================= ============================== ===================================================
Target                    Script                         Fails where
========================= ============================== ===================================================
``flat-timing``           ``flat_timing.tcl``            setup or hold slack is negative at SS or FF, in func
                                                         or shift mode, on the flat block
``clock-tree``            ``clock_tree.tcl``             insertion or skew is over its limit at SS or FF, in
                                                         func or shift mode, or a clock pin is over the SDC's
                                                         clock-path slew limit
``slvt-share``            ``slvt_share.tcl``             SLVT cells are over 28% of the cells of a level or
                                                         of the block
``utilization``           ``utilization.tcl``            the slice is not within 0.5 points of 50% (A0) or
                                                         52% (B0), or a channel between slices is over 12 um
``pin-freeze``            ``pin_freeze.tcl``             a slice pin or a south- or west-edge block pin
                                                         differs between A0 and B0 in name, layer or shape
``pin-freeze-test``       ``pin_freeze_test.sh``         the pin freeze check passes a copy of A0's DEF with
                                                         one pin moved a track or taken to another layer, or
                                                         fails A0 against itself
``equivalence``           ``tools/prove_revisions.sh``   B0's final netlist of a level is not proved equal
                                                         to A0's, register by register, with scan_en low
``scan-shift``            ``scan_chains.tcl``,           a chain is open, or a pattern does not come out
                          ``scan_shift_tb.sv``           after exactly the chain's length with its polarity
``four-state``            ``tools/xcheck.sh``            a control output is unknown after a reset in the
                                                         four-state run of ``+test=xcheck`` (two seeds)
========================= ============================== ===================================================

Flat timing
-----------

The top's netlist is linked with the slice's netlist under the eight
instances, and the slice's SPEF is read once for each instance with
``-path``. The top's SDC is read with the mode from ``SIGNOFF_MODE`` and
the clocks propagated. Each session holds one corner, so the four runs
(SS and FF, func and shift) go one after another. The SPEF is read before
and after the SDC, because a boundary load set after the parasitics is
timed wrongly until they are read again.

Note that the port budgets count from the mean clock arrival, and in the
flat session that mean takes in the slices' registers as well.

Clock tree
----------

Insertion and skew are measured at SS and FF in func and shift mode, each
against the same limit, with the SDC's 5% derates, at every flop and SRAM clock pin of clk_core. Clock gates are
nodes of the tree, not sinks.

=================== ======== =========================================
Figure              Limit    Measured from
=================== ======== =========================================
block insertion     595 ps   the clk_core port, late arrival
block skew          100 ps   every pair of sinks in the block
slice insertion     350 ps   the slice's clock pin, late arrival
slice skew          80 ps    every pair of sinks in one slice
=================== ======== =========================================

Skew is the late arrival at one sink less the early arrival at another,
less the early-late difference at the last tree node they share (the CRPR
credit). The script finds the worst pair from the tree, node by node, so
that no pair of sinks is left out and no common trunk is counted twice.

The clock slew part reads ``set_max_transition -clock_path`` from the SDC
and checks every pin of the tree at each corner and mode. Neither SDC sets
such a limit today, and the script then says so and passes.

Utilization, channels and SLVT
------------------------------

Utilization is counted as cells and macros over the core, with filler and
decap cells left out and taps counted. The slice's 50% is the figure that
sizes its outline, so it is read from the scan netlist on the floorplan
(``6_scan_swap.def``), before the clock tree, repair and hold buffers add
their cells; the routed figure is reported beside it. B0 keeps the same
cells in an outline 4% shorter, which gives its 52%. The
channels are the gaps between facing edges of neighbouring slices. The
SLVT share is counted from the DEF's components, with fill, taps, decaps
and macros left out. The block's figure counts the top's cells and eight
times the slice's.

Pin freeze
----------

``pin_freeze.tcl`` takes the A0 and B0 DEF of one level and compares the
absolute shape, layer and name of every slice pin, supply pins included,
and of every top pin that touches the south or west edge. The shapes are
compared after placement and orientation are applied, because the writer
may anchor a pin with several shapes at a different point.

Scan shift
----------

``scan_chains.tcl`` traces every chain in the level's layout from
``scan_in[k]`` through SI and QN, past buffers, inverters and the AND with
test_mode, to ``scan_out[k]``. It counts the flops and the inversions. At
the top a pass through a slice adds that slice's chain, as the slice's own
trace gave it. The testbench then holds scan_en and test_mode high, leaves
every functional input open, and shifts 64 random bits into each chain
after filling it. Each output must still be unknown one cycle before the
chain is full, and must then give the bits in order, inverted where the
chain inverts.

The simulator runs the kit's cell models with specify blocks off. The
kit gives RVT models only, so a copy renamed to the LVT cells is made in
the build folder. That copy also gives each flop output a unit delay,
because with zero delays a flop behind a deeper clock branch takes its
neighbour's new value and the chain loses a bit.

Results
-------

From the routed slice and the top's clock tree stage (``TOP_STAGE=10_cts``),
whose wires are estimated from the placement, so the top's figures are
estimates. The slice's SRAM paths rest on the kit's typical-only view.

===================================== ==================================
Check                                 Result
===================================== ==================================
flat timing, SS func                  setup -25.2 ps, hold +26.6 ps
flat timing, SS shift                 setup +191.4 ps, hold -25.1 ps
flat timing, FF func                  setup +384.6 ps, hold +9.4 ps
flat timing, FF shift                 setup +1,046.0 ps, hold -22.0 ps
block insertion, skew                 467.0 ps, 107.6 ps
slice insertion, skew (worst slice)   242.4 ps, 54.1 ps
clock slew                            no limit in the SDC
SLVT share                            0% (slice, top and block)
slice utilization (scan netlist)      50.3%, routed 53.2%
widest channel                        10.04 um
pin freeze, A0 against A0             603 slice pins, none differ
scan shift, slice                     8 chains of 772 to 773 flops, pass
scan shift, top                       12 chains (6,176 to 6,184 through
                                      the slices, 5,919 to 5,920, and 80),
                                      pass
===================================== ==================================

Seen to fail
------------

Each check was run once on an input that must fail.

================= ===========================================================================
Check             Bad input and what it printed
================= ===========================================================================
flat timing       The top's clock tree stage at SS func: ``FAIL setup slack -25.2 ps at SS
                  func`` (clk_apb to clk_core, u_apb.request_addr to u_regs.response_data).
clock tree        The same database: ``FAIL mre_top skew 107.6 ps over 100 ps``. An earlier
                  routed slice gave ``FAIL u_slice0 skew 95.9 ps over 80 ps``.
SLVT share        The DEF of the slice renamed to a missing file: ``FAIL cannot read``.
utilization       The routed slice: ``FAIL utilization 53.23% is not 50%``.
pin freeze        A copy of the slice DEF with so_valid moved: ``FAIL so_valid moved``, exit 1.
                  No B0 layout yet: ``FAIL cannot read 'build/mre_slice/b0/final.def'``.
scan shift        A chain file with chain 2 one flop longer and chain 4 of the other polarity:
                  ``FAIL chain 2 shows 1 after 773 edges``, ``FAIL chain 4 bit 0 is 0,
                  expected 1``, exit 1.
four-state        A copy of mre_top.sv with ``ig0_ready`` ORed with an unknown:
                  ``ERROR 50.345 ns: port 0: ready or credit valid unknown after reset``,
                  ``xcheck: FAIL``, exit 1.
================= ===========================================================================
