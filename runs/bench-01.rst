bench-01: the time budget of the place sweep
============================================

Release 2.1 had to reach all 1,024 verification places within the bench's twelve runs and sign-off's
40 s for all of them together. Before the sweep was written, a timed trial on a scratch copy of the
bench ran short runs of one 12-chip search period and one 4-chip verification period, samples sent
one a cycle, with nine register reads after each. It took 10.1 us of simulated time and about 45 ms
of wall time a run, of which the search dump (about 526 cycles) was 4.6 us and the APB accesses
(about 200 ns each) 2.2 us. At four places a run, 256 runs would have added about 11 s to the 29 to
30 s that the twelve runs took one after another at the time, so a sweep of one verification period
could not reach every place.

The designs that followed, all with every expected figure from the reference model:

========================================  ======  ==========  ================
sweep                                     places  sweep, sim  twelve runs, sim
========================================  ======  ==========  ================
none (release 2.0)                        211     0           8,250.4 us
64 runs, one verification period each     418     627.4 us    7,916.9 us
64 runs, four verification periods each   1,024   722.0 us    8,011.5 us
32 runs, eight verification periods each  1,024   435.4 us    7,310.4 us
========================================  ======  ==========  ================

The step that decided it: in verification period ``n`` each candidate is worked on at phase
``h + n``, so every further verification period moves all four lanes to a new place for about
0.5 us, against about 9.5 us for a whole run. From the second row on, the twelve runs' simulated
times include the cut BISTs of the bist run (96.5 us more) and the shorter stimulus of eight other
runs (1,057.4 us less), and the last row decision_wide's partial table load (414.5 us less).

Wall time on this machine was no guide. The bench of release 2.0 took 29.9 s one run after another
at 17:45 and 41.4 s at 19:20 on the same day, and sign-off's sum of CPU time for one and the same
bench was 27.7 s in signoff-09 and 41.1 s in a release run half an hour later. Simulated time and,
where we counted them, instructions are the figures that the bench alone sets. Sign-off's sums are
in records signoff-08 and signoff-09.
