First synthesis and placement of A0
===================================

The first full-size synthesis of both levels came out far from the
requirements' estimates, in opposite directions.

============ ============== ============= ============
Level        Cells          Flops         Estimate
============ ============== ============= ============
mre_slice    20,554         6,716         27,000
mre_top      64,160         18,885        19,000
============ ============== ============= ============

The slice placed at once on a 100.9 x 200.1 um outline at 50.8% and met
timing at SS with +76.9 ps. The second slice run (``place-2``) had the
one-entry write buffers and the faster adder lane and gave +53.8 ps, with the
worst paths in the lanes' last stage.

We kept eight lanes and recorded the measured sizes as the planned ones in
the plan's Size section. The top's size is the flops that its function
needs, and it is taken down in the runs of ``top_placement.rst``.
