Top placement and size
======================

The first placement of ``mre_top`` (``place-1``) missed by 200 ps, with
44.6 ns of total negative slack:

::

  u_egress0.buffer_present[8] -> u_egress0.out_addr[32]   slack -200.3 ps
  about 40 cells: slice select, window base mux, ten BUFx12 on long wires,
  58-bit add

The egress merge chose a slice buffer, muxed the window base and added the
offset in one cycle, over wires that span four slices. The ingress units also
showed a 45-level path from the launch logic of one port to the bus of
another, and the outputs were gated by the reset synchronizer, which gave a
long path from ``u_core_sync.stage2`` to ``eg1_valid``.

The RTL was changed at the cause: outputs come straight from registers, the
credit and window line counts work from registers only, and the window table
was folded into the register block (``cb320da``). Placement then met timing
with +30.0 ps (``place-2``), but the sign-off size check failed:

::

  fail cells: 59681 cells (at most 57000), buffers and ties aside; 38000 planned

The window match had a 58-bit subtract and a 59-bit compare for each window
at each port. It became two compares against a stored limit, with one
34-bit subtract per port for the chosen window in a second ingress cycle
(``ab3fc1e``). Latency grew from 14 to 15 cycles, within the 16 allowed.

========= ============ ============ ============== ==========
Run       Cells        Flops        WNS ps at SS   Latency
========= ============ ============ ============== ==========
place-1   64,160       18,885       -200.3         14
place-2   59,681       17,551       +30.0          14
place-3   54,749       17,849       +53.0          15
========= ============ ============ ============== ==========

``place-3`` passes the size check (``pass cells: 54749 cells (at most
57000)``). The margin is 4%, so new top logic has little room. Timing is with
ideal clocks; the clock tree and the flat timing across the slices are not
judged yet.

The throughput fix (``e44d6cf``) put one port's window match in front of
another port's credit check, and placement read -33.1 ps:

::

  g_ingress[2].u_ingress.port_addr[0] -> g_ingress[3].u_ingress.slot_kept[0]
  slack -33.1 ps, TNS -0.146 ns

The credit check in port order now counts every beat 0 of the same source on
a lower port, whether its line matches a window or not (``2f87489``), and
``place-4`` met timing again with +49.9 ps. A sender that keeps its credits
sees no difference.
