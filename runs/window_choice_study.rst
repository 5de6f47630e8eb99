Window choice at large offsets: model study
============================================

The final revision's delay step 2 picks the candidate 128 samples away for
some clean preambles near a window start at offsets from about 300 Hz, and
the offset field is then half a turn off. This study maps the fault in the
model of metal-only change 1 and compares rules that mend it. It changes no
file of the design. The proposed model and specification changes are kept
beside this record (``window_choice_study/model.patch`` against the level's
``model`` folder, ``window_choice_study/plan.patch`` against
``doc/plan.rst``), with the generated case words that they change
(``window_choice_study/casewords_table.md``). make, CI and sign-off do not
read them.

What was run: Python runs of the reference model alone, one thread each, at
most two at a time, on copies outside the repository. Not run: the RTL, the
testbench, any flow, R = 8 and above, and cell identities other than 0, 5,
17, 23, 211, 333 and the random ones of the noisy sets.

Reproduction
------------

Preamble 19 of carrier 0, cell 17, R = 1, delay 68.3 samples, tone amplitude
500, no noise, correction on at OFFSET_LIMIT 0x20:

.. list-table::
   :header-rows: 1

   * - Offset
     - Window
     - Timing advance
     - Offset field
   * - -330 Hz
     - 2
     - 435
     - +2
   * - -320 Hz
     - 1
     - 137
     - -29
   * - +330 Hz
     - 1
     - 137
     - +30

Failure map
-----------

Clean occasions, correction on, OFFSET_LIMIT 0x20. Every miss is a
128-sample alias: the timing advance 210 to 300 units off and the field 31
or 32 units off, the field the same with the correction off and after
metal-only change 1 at OFFSET_LIMIT 0.

.. list-table::
   :header-rows: 1

   * - Map
     - R
     - UEs
     - Aliases
     - Smallest failing offset
   * - all preambles near the window starts, 290 to 357 Hz, cell 17
     - 1
     - 26,496
     - 1,978
     - +300 Hz, -310 Hz
   * - 24 preambles, delays 0 to 192, 0 to 357 Hz, cell 5
     - 1
     - 16,320
     - 212
     - 340 Hz (grid 300, 340, 357)
   * - all preambles, 8 delays, 320 to 357 Hz, cells 0, 17, 211
     - 2
     - 6,912
     - 438
     - 320 Hz
   * - the same, cells 17 and 333
     - 4
     - 4,608
     - 209
     - 340 Hz (grid 320, 340, 357)
   * - all preambles, 7 delays, 380 to 500 Hz, cell 23
     - 1
     - 2,688
     - 1,763
     - 380 Hz (lowest tried)

Near 340 and 357 Hz the aliases occur at every delay from 0 to 72 and from
120 to 192 samples, the 8-sample margins included. At R = 1 the failing
sign follows the preamble's first tone modulo 4.

Cause
-----

The offset turns the phase within a 1280-sample window (0.44 turn at
330 Hz), and a window that holds only 1220 samples of the group loses less
to it, so the full window's lead of 9% at 0 Hz falls to 2.8% at 330 Hz and
1.5% at 357 Hz. The shorter window also holds 56 to 72 samples of the next
group's cyclic prefix on another tone, worth 4 to 6.5% of the sum, which is
in quadrature at 0 Hz and which the offset turns into or against the
group's own sum. For the reproduction this gives 0.972 x 1.031 = 1.0015,
the model's ratio of the two metrics. The clean margin is smaller than the
neighbour term, so no threshold on the metrics can separate the candidates.

The 6-tone hop does. The two candidates solve the 1-tone hops as (tau, phi)
and (tau + 128 samples, phi + half a turn). 128 samples turn a 6-tone hop by
three whole turns, but the extra half turn of phi remains, so after turning
U6 and D6 by each candidate's own phi the wrong candidate's phase error e of
delay step 3 lies half a turn from the right one's. Without noise the right
candidate's \|e\| stayed below 12.2 degrees and the wrong one's above 164.1
degrees over the 104,267 candidates of the maps within 357 Hz (30.0 and
140.4 degrees up to 500 Hz).

Rules compared
--------------

Each rule turns U6 and D6 of the metric winner's window by its own phi,
unlimited, forms e, and switches to the other candidate when \|e\| reaches
its limit. The timing advance with the correction off keeps the metric
winner. Every e-based rule removed all 2,837 clean aliases within 357 Hz
and switched no other UE. On six noisy sets (R = 1 at -14, -10 and -6 dB,
R = 2 at -17 and -12 dB, half the delays near a window start, offsets
within 357 Hz, one set within 100 Hz), counting preambles with the timing
advance beyond 7 units or the field half a turn off:

.. list-table::
   :header-rows: 1

   * - Rule
     - Bad preambles, six sets
     - Made worse at R = 1, -14 dB, 357 Hz
     - Aliases left, 380 to 500 Hz, clean
   * - metric winner (as specified)
     - 1,375
     - 0
     - 1,763
   * - limit 1/4 turn
     - 964
     - 118
     - 0
   * - limit 9/32 turn
     - 866
     - 75
     - 0
   * - limit 5/16 turn
     - 826
     - 38
     - 0
   * - limit 3/8 turn
     - 904
     - 13
     - 0
   * - limit 5/16 turn with a metric guard of 1/8
     - about 805
     - 26
     - 380

The 1/4-turn rule is worse than the metric winner within 100 Hz at -14 dB
(198 against 179 bad preambles). The 5/16-turn rule is below the metric
winner in every set and every delay zone. It also changes five words of
the locked cases outside the matrices, one of them for the worse
(delay_sweep, preamble 13 of carrier 1 at 0 Hz and -14 dB, field +3 to
-29), and 72 words of the final revision's case matrices, where the 24 UEs
at 400 Hz are no longer aliased.

Recommended mend
----------------

The 5/16-turn rule: for every detected preamble, turn U6 and D6 of the
winner's window by its unlimited phi and form e. If \|e\| is 20480 or more
and the other candidate exists, the other candidate and its window win and
phi moves by half a turn. The offset field always comes from the checked
candidate. Delay steps 3 to 5 use it only with OFFSET_ENABLE set and
OFFSET_LIMIT above 0, so that the timing advance stays the base revision's
with the correction off and after metal-only change 1 at OFFSET_LIMIT 0.
From the plan's pass lengths, not from the RTL, it costs 57 more cycles per
detected preamble with the correction off and up to 124 with it on, at most
11,904 per occasion. With the patched model and the cases regenerated, the
model checks passed 28 of 28, and the new check failed on the unpatched
rule (timing advance 435, field +2). The mend needs the specification, the
model, the final revision's RTL and new layouts of the three levels that
carry it, and it has not been made.
