First whole sign-off of the top
===============================

The routed ``mre_top`` of ``02923cc`` was judged by a whole ``signoff run``
on a copy of its build. The run had not ended when this record was written.
What had been judged by then:

::

  PASS  size         2 of 2 items passed
  FAIL  structure    5 of 6 items passed
        fail unread_input: 2 unread inputs not listed under [[allow]]
        what = "unread_input": apb_paddr[0], apb_paddr[1]
  PASS  equiv, coverage, bench (16 of 16), rtl, gatesim (24 of 24), lvs,
        mutants, placement
  FAIL  crossings    5 of 6 items passed
        fail reset/rst_core_n: rst_core_n to g_ingress[0].u_ingress.ready_q:
        stage 1 of 2 (g_ingress[0].u_ingress.ready_q) must feed one
        flip-flop of its own clock and nothing else ... and 8 more

- APB address bits 1:0 are unread by the interface's own rule (word
  accesses). They are listed under [[allow]] with that reason (``a17cd54``).
- In func mode the test_mode bypass of the core reset is merged by synthesis
  into the logic of the ingress ready, credit valid and egress valid
  registers, so case analysis cannot cut the reset pin from them, and the
  crossing check reads those registers as a synchronizer's first stage. The
  same merge needed a setup false path from ``rst_core_n`` after the clock
  tree. The fix is a kept mux cell for the bypass in the reset unit, an RTL
  change for the next pass; the item stands in signoff/pending.

Later in the same run:

::

  FAIL  electrical   8 of 13 items passed
        fail slew/func/SS: 5 pins over; worst port_buffer1081/Y 0.4436 ns (at most 0.32)
        fail capacitance/shift/SS: 3 pins over; worst port_buffer1081/Y 107.7 fF (at most 92.16)
  PASS  parasitics, corners
  FAIL  slack        33 of 36 items passed
        fail hold/shift/SS: -0.067637 ns (at least 0), rst_core_n to
        u_reset.u_core_sync.stage1$_DFF_P_/D; 1 of 38954 endpoints miss

- Setup passed in every mode and corner, and hold in func mode. The one hold
  miss is the reset pin into the first synchronizer stage in shift mode,
  where the SDC keeps a hold check on it; func mode has a hold false path
  there. Shift mode needs the same treatment, or a delay cell at the pin.
- A few port buffers drive long wires to the south edge and exceed the
  slew and capacitance limits; they need a larger buffer or a repeater.

Routing, DRC, power, IR drop, clocks and levels were not reported before the
session closed.
