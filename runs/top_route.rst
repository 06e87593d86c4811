Top clock tree and global route
===============================

The first clock tree and global route of ``mre_top`` (``655c6e4``) did not
reach detailed routing. At the planned 44 um spine the global route left
304,000 tracks of overflow. At 50 um, the most the plan allows, it still
left 19,023:

::

  [INFO GRT-9038] Overflow: 19023 tracks on 16428 gcell edges, 0 edges short of tracks.
  violation type: Horizontal congestion
    comment: capacity:26 usage:33 congestion:7
    bbox = (356.8200, 49.5900) - (357.3900, 50.1600)

Nine percent of the die was over capacity, the worst gcell at 134%, all of it
horizontal and beside the ingress pins in the middle of the spine. There the
window registers of the register block fan out to the compares of all four
ingress units (eight windows of base and limit, about 940 bits to each unit),
and the ingress, credit and egress pins enter at the same place. Overall use
of the routing resources was only 24%.

================================= ============ ==========================
Trial                             Overflow     Effect
================================= ============ ==========================
44 um spine                       304,000      
50 um, upper-layer reserve cut,   17,400       
cells spread where wires crowd
as above, ports buffered          19,023       kept: the ports need buffers
link registers fenced under       31,800       dropped
their slices
lower placement density           13,100       dropped: 250 ps of setup lost
67.5 um spine (scratch copy)      0            routed, no DRC, +43 ps setup
================================= ============ ==========================

After the clock tree, at the 50 um spine, the top's registers arrived within
534 ps (limit 595 ps) but spread over 155 ps, above the 100 ps block limit;
the tree was not yet balanced to the slices' flops. Setup was +2.7 ps and hold
+10.0 ps before routing.

The top holds about 55,000 cells, almost three times the requirements'
estimate, and the congestion is local, so the spine is widened to what the
trial routed. The top's outline then comes to about 3.3:1 instead of about
4:1.
