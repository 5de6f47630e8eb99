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
  ``signoff``). The second run, of af1d41c, gave SIGNOFF PASS and every
  own check on all four levels in the one run (Second run below). It is
  the release run.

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
until its last sign-off (a sampler wrote its memory every 20 s; the
compact derivative's ``signoff run --release`` started beside the metal-only
change's sign-off at 04:53, below). It took 3 h 52 min
(``real 232m11.661s``) and ended::

   SIGNOFF PASS nprach: 29 passed; not applicable: frozen, rebuilt, levels, faults, record
   signoff: nprach: all checks passed
   SIGNOFF PASS nprach_final: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_final: all checks passed
   SIGNOFF PASS nprach_compact: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_compact: all checks passed
   SIGNOFF PASS nprach_final_eco1: 30 passed; not applicable: rebuilt, levels, faults, record
   signoff: nprach_final_eco1: all checks passed
   signoff: comparison of the two revisions at 3_place
   signoff: comparison of the two revisions at 6_final
   signoff: comparison of the base and the metal-only change at 6_final
   signoff: all four levels passed

``lock`` ran and passed on all four levels. The least memory available was
13,263 MB (35,064 MB in use) at 04:03, with the final revision's and the
compact derivative's sign-offs side by side; the base's sign-off ended at
03:46.

What it built, compared by content with the first run and the development
build: the synthesis netlists, final DEFs and ``6_final.odb`` of all four
levels byte for byte those of the first run, so the base, the final
revision and the metal-only change as released in 1.4 and the compact
derivative as its fourth development run. ``runs/signoff.csv``: the
``--record`` of the base, the final revision and the change wrote their rows
equal to the committed file, and the compact derivative's wrote its 16
rows, equal to those of its fourth development run.

Own checks, all passed in the run:

- scan shift through all eight chains: 34 passed on each level;
- four-state reset check: 5 passed on each level, ID 0x4E500003 on the
  change and the compact derivative;
- case matrix of the final revision: 66 of 66 runs, 492 report words; of
  the change and of the compact derivative: 72 of 72 runs, 609 report
  words, 24 runs at OFFSET_LIMIT 0 equal to the disabled runs in the same
  cycles;
- floorplan check: base 49.95%; final revision 48.93%, every logic cell
  within 185.4 um of a complete group; change 48.93%, 83 complete groups,
  261.2 um (reported, not held on a metal-only change); compact derivative
  54.76% in its range of 54 to 56% (55.69% with the spares), every logic
  cell within 185.8 um of one of its 78 complete groups, no clock wire on
  Metal1 or Metal2 over a spare pin;
- TopMetal2 check: no shape on TopMetal2 on each level;
- the change's mask comparison: no layer below Metal1 differs;
- the compact derivative against the final revision's final layout: pins
  of each edge in order, macro masters, grid layers, widths and pitches,
  8 of 8 items the same;
- comparisons of the base with the final revision at placement and on the
  final layout, and with the change on the final layout: die, core, rows,
  10 macros, 175 pin shapes and 60,776 strap shapes the same.

Release checks
--------------

On the release run's build, with the working tree at af1d41c and the
compact derivative's rows of ``runs/signoff.csv`` as its ``--record`` wrote
them (the rows committed in bd6d628), ``signoff run --release`` on 6 cores
(own output folders under ``build/release``):

::

   SIGNOFF PASS nprach_compact: 31 passed; not applicable: rebuilt, levels, faults      (35 min, from 04:53)
   SIGNOFF PASS nprach: 30 passed; not applicable: frozen, rebuilt, levels, faults      (19 min, from 05:18)

``record`` passed 18 of 18 items on the compact derivative against the
recorded rows. The final revision's started at 05:34 and was stopped
unfinished by the end of the session. The machine was then replaced, with
its build folders, so the release run's build is gone, and the metal-only
change's ``--release`` never ran on it.

Third run
---------

Two things made a new release run necessary: the second run's build was
lost with the machine, and the locked testbench changed, so that af1d41c
no longer passes ``lock``. Commit e22c778 copies the new testbench in and
switches the RTL's assertions on in the resets run of every level (sign-off's
bench group alone passed on all four levels: 13, 16, 16 and 16 runs).

A clean checkout of e22c778 beside the lock folder, with an empty build
folder, ``make signoff`` from 20:40 on the new machine (15 cores of a
2.0 GHz Xeon, 47 GB), a sampler writing its memory every 20 s. For the
first 95 minutes two model studies ran beside it on at most three cores.
It ran far slower than the second run: the three layouts reached detailed
routing at about 23:00, and the stages after it took until 01:00 (base),
01:36 (compact derivative) and 01:46 (final revision), where the second run
had started its first sign-off about two hours after its start. The
base's sign-off command started at 01:05.

At 02:27, when the session had to land, the base's sign-off command had
passed 28 checks and failed none (``mutants`` last, at 4,674 s), and its
DRC was still running. The final revision's sign-off command had started
at about 02:10 and passed its first ten checks (``bench`` 16 of 16 with
the assertions on). The compact derivative's layout was complete and its
sign-off waited for the base's, and the metal-only change's stage had not
yet run. Memory never fell below 25 GB available.

The session ended before the other levels' sign-offs, so this run gives no
release. The next release run needs the machine to itself for about five
hours at this speed, followed by ``signoff run --release`` on all four
levels.
