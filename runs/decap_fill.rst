Decap fill of the final revision
================================

Until now the final stage filled every row with plain fill cells, because
decap cells were said to break Metal1 spacing, although no run had shown
it. This run fills the final revision's routed database with
``sg13g2_decap_8`` and ``sg13g2_decap_4`` wherever they pass the router's
check and the kit's deck (``flow/nprach_final/hooks/fill.tcl``, commit
116ea44). No file of ``flow/lib`` or ``flow/nprach`` changed, so the base
revision builds as before.

The final stage and the GDS stream were run on a copy of the release run's
build, from its ``5_3_fix.odb``, and then ``signoff run
signoff/nprach_final.toml --only drc,lvs -j 4``. The earlier stages, the
other sign-off checks and the project's own checks were not run again.

Decaps after routing
--------------------

The decaps go in after detailed routing, which reaches the cell pins with
Via1 from Metal2. A decap carries VDD and VSS fingers on Metal1 from
0.175 um inside its edges, so it can come closer than 0.18 um (M1.b) to a
via enclosure or a pin-access patch that the router put beside an empty
site. Two checks were made with a decap in every gap, before any decap
was refused:

- The router's check (``drt::check_drc``) over the whole die found no
  marker, as on the released layout with plain fill.
- The kit's Metal1 rules (``run_drc.py --table metal1``) on the streamed
  GDS found 201 M1.b markers, all on the line x = 792.10 to 792.22 um,
  y = 1468 to 1614 um, where hop banks 0 and 1 abut. The released GDS
  gives the same 201 markers, edge for edge. They lie inside the two SRAM
  layouts, which sign-off checks as black boxes, and none touches a decap.

The router's check was then tried on two planted faults. A Metal1 wire of
a new net laid across a decap's VDD finger, and another 0.1 um beside it,
gave::

   violation type: Short
   	srcs: net:VDD net:TESTNEAR
   	bbox = (2439.2150, 230.5000) - (2439.3750, 230.8000) on Layer Metal1
   violation type: Metal Spacing
   	srcs: net:VDD net:TESTNEAR
   	bbox = (2439.1150, 230.5000) - (2439.2150, 231.0800) on Layer Metal1

A decap set on top of a flip-flop, over a Via1 on one of its pins, gave no
marker. The router does not report a conflict between the shapes of two
cells, and a via enclosure that lies inside its pin counts with the pin.
The fill step therefore refuses the decaps that a router marker touches,
and the kit's deck at sign-off judges the rest.

Result
------

No decap was refused, so every gap took decaps and only its last one to
three sites took plain fill::

   fill: 0 markers, 0 decaps refused
   fill: sg13g2_decap_8    73087 cells     928263.4 um2
   fill: sg13g2_decap_4    15811 cells     114749.9 um2
   fill: sg13g2_fill_2     20281 cells      73595.7 um2
   fill: sg13g2_fill_1     21730 cells      39426.9 um2

.. list-table::
   :header-rows: 1

   * - Figure
     - Plain fill (release run)
     - Decap fill
   * - decap cells
     - 0
     - 88,898 (1,043,013 um2)
   * - plain fill cells
     - 126,560 (1,156,036 um2)
     - 42,011 (113,023 um2)
   * - instances
     - 212,299
     - 216,648
   * - utilization
     - 51.664%
     - 51.664%
   * - router markers
     - 0
     - 0
   * - sign-off drc
     - pass, 862 rules
     - pass, 862 rules
   * - sign-off lvs
     - pass, 212,299 instances compared
     - pass, 216,648 instances compared

Sign-off ended::

   PASS  lvs          11 of 11 items passed, 1029 s
   PASS  drc          3 of 3 items passed, 2226 s
   SIGNOFF PARTIAL nprach_final (not signed off): 2 passed; not run: ...

LVS compared 216,648 instances, 85,273 nets and 108 ports with no open,
short or device fault. The deck's raw markers, before sign-off sets aside
those inside the SRAM black boxes (201 M1.b and 2,070 M2.b in the main
rules, 9 NW.b1 in the well rules), are the same as in the release run in
every part of the deck, marker for marker.

The nets, supply wires, pins, blockages and every other cell of the DEF are
the same as in the release run, and so are the final summary and the
timing reports. The hand-off netlists (``nprach.v`` and ``nprach_pg.v``,
written by the slow functional hand-off session) list the 88,898 decaps
like fill, as instances without signal pins, and are otherwise the same as
the release's. The abstract and the constraints are unchanged.

The final stage took 12 minutes on 4 cores of a shared machine, of which
the fill step's check took about 7. DRC took 37 minutes and LVS 17 minutes.

Not checked
-----------

No full ``make signoff`` has run with the decaps. Timing, power and IR
drop do not see them, since they are physical cells only. Their leakage in
the typical Liberty (791 pW for ``sg13g2_decap_8``, 396 pW for
``sg13g2_decap_4``) adds about 64 uW to the 79.8 mW of the workload run,
which the power figure leaves out. An ECO round on the final revision
(``flow/nprach/eco.tcl``) removes the decaps and refills with plain fill.
