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

The remaining checks (slack, electrical, routing, DRC, power, IR drop,
clocks, levels) were not reported in this session.
