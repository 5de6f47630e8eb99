Release 1.5 runs
================

Release 1.5 adds the compact derivative (level ``nprach_compact``) to the
three released levels. Its release needs one clean-checkout ``make signoff``
with SIGNOFF PASS and every own check on all four levels, then
``signoff run --release`` on all four.

- The first run, of commit 736fa9b (below), built all four layouts, and the
  base passed, but the out-of-memory killer stopped the compact
  derivative's sign-off command, with three sign-offs side by side. The run
  was stopped there.
- Commit af1d41c runs at most two sign-offs side by side (``Makefile``,
  ``signoff``). The second run, of af1d41c, started at 01:26 (Second run
  below).

First run
---------

A clean checkout of commit 736fa9b beside the lock folder, with an empty
build folder, ``make signoff`` from 22:21, beside the compact derivative's
fourth development run until 00:57 (its fix stage, final stage, views and a
sign-off command on 5 cores, ``runs/compact_run.rst``). A sampler wrote the
machine's memory every 20 s.

What it built, compared by content with the development build (release
1.4's build, where the compact derivative's fourth run was made):

- Base, final revision and metal-only change: the synthesis netlists, the
  stage summaries (placement, clock tree, global route, detailed route and
  final; the change's final), the final DEFs and ``6_final.odb`` byte for
  byte those of release 1.4's release run.
- Compact derivative: the synthesis netlist, ``5_route.odb``,
  ``6_final.odb``, ``6_final.def``, the global-route and final summaries,
  the netlist view and both clock reports byte for byte those of the fourth
  development run, which passed sign-off (30 passed) and every own check on
  the development build. Its fix stage's clock reroute took the same two
  rounds (33 clock wires over spare pins, then none).

The base's sign-off ran from 00:30 beside the final revision's flow and
passed::

   SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: nprach: all checks passed

The final revision's and the change's sign-offs started at 00:51 and 00:56,
and the compact derivative's when the base's ended. At 01:16, with the three
running side by side, the sampler read 48,065 MB used and 262 MB
available (about 40 GB had been in use with three sign-offs from 01:10), and the kernel stopped the compact derivative's sign-off
command::

   Out of memory: Killed process 8567 (python3) total-vm:11693868kB, anon-rss:7293332kB
   signoff: nprach_compact: level-signoff exited with 2

Its own checks ran on in the same target and passed (scan shift, four-state
reset, case matrix, floorplan check, TopMetal2 check and the derivative
comparison). Each sign-off command held about 7 GB in its own process
(7.0 and 7.1 GB for the final revision's and the change's at 01:25)
besides the DRC, LVS and routing tools it ran; release 1.4's three levels
side by side had peaked at 40.7 GB. The run could no longer give SIGNOFF PASS on
all four levels, so it was stopped at 01:25, before the final revision's
and the change's sign-offs ended.

Commit af1d41c changes only the ``signoff`` target's order and the cores of
each sign-off command: the compact derivative's sign-off waits for the
base's, the metal-only change's waits for the final revision's, so at most
two run side by side; the change's stage and views are built as soon as
the final revision's layout is; ``SIGNOFF_JOBS`` is 6. No flow stage or
check changed.

Second run
----------

A clean checkout of commit af1d41c beside the lock folder, with an empty
build folder, ``make signoff`` from 01:26 with nothing else on the machine
(a sampler wrote its memory every 20 s). By 03:59 it had built all four
layouts, each byte for byte as in the first run (synthesis netlists, final
DEFs and ``6_final.odb``), and the base had passed::

   SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: nprach: all checks passed

The base's sign-off ended at 03:46. The final revision's sign-off had
started while the base's ran, and the compact derivative's started when the
base's ended; the metal-only change's waits for the final revision's. The run had not ended when this record was
written.
