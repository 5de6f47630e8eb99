Clock nets under their rule in the final revision
=================================================

Release 1.0 routed the final revision's 153 clock nets under the default
rule, because the repair inside the incremental global route stopped when
the nets kept the tree builder's non-default rule (``CTS_NDR_0`` to
``CTS_NDR_21``, one rule per tree level). The base's clock nets keep the
rule. These runs looked for a sequence in which the final revision's clock
nets keep it too.

Runs
----

Each run starts from a clock tree built with the rule kept, 8 threads
unless stated.

.. list-table::
   :header-rows: 1

   * - Run
     - Placement
     - Global-route sequence
     - Outcome
   * - E0
     - release 1.0's final revision (``3_place`` of the release run), with
       the release's flow scripts
     - stock: full route, repairs inside the incremental router
     - stopped at the first setup repair, see below
   * - E1
     - the new final revision placement before its pin fix, 4 threads
     - stock
     - completed, 147 nets under the rule, overflow 0, WNS 0.000 ns
   * - E3
     - as E0
     - rule taken off before the first route, restored after the last
       incremental repair, then a full route of every net
     - completed, 153 nets under the rule, overflow 0, WNS 0.000 ns, the
       same 85,675 cells as release 1.0's ``5_1_grt``
   * - E2
     - the new final revision placement
     - as E3
     - completed, 147 nets under the rule, overflow 0, WNS -0.184 ns at
       global route (``u_sample_input.align_tag[3]`` to
       ``claimed[14]``)

E0 repeats the fault of release 1.0's second attempt exactly, at the same
setup and the same edge:

::

   [INFO RSZ-0094] Found 382 endpoints with setup violations.
   [INFO RSZ-0099] Repairing 382 out of 382 (100.00%) violating endpoints...
          0* |       0 |       0 |        0 |      0 |     0 |    +0.0% |   -2.149 |      -25.3 |     -169.2 |    382 | u_sample_input.claimed\[5\]$_DFF_PN0_/D
   [ERROR GRT-0229] Vertical edge usage exceeds the maximum allowed. (52, 162) usage=65534 limit=2800
   Error: global_route.tcl, 192 GRT-0229

Cause and fix
-------------

The fault depends on the placement: E1 met no fault with the stock
sequence. It comes from the incremental router, which takes a
non-default net's usage off the grid at another cost than it added it, so
that a 16-bit count wraps below zero once the repairs move the sinks of a
clock net. E3 shows that the router only needs the rule off while it routes
incrementally. The final revision therefore takes the rule off every clock
net before global routing (``flow/nprach_final/hooks/grt_start.tcl``),
runs the repairs as the base does, gives each net its rule back and routes
all nets again from scratch (``grt_end.tcl``), so that the clock guides
follow the rule into detailed routing. The later stages keep the rule,
as the base's do. The full route after the repairs takes 1 to 2 minutes.

The sequence was taken on into the final revision's full run, whose
figures are in ``final_second_run.rst``.
