Bench through sign-off
======================

The first ``signoff run signoff/gme_top.toml --only lock,design,bench`` on
the complete RTL failed six of nine runs with the bench's watchdog, while
``make bench`` passed all nine::

    FAIL  bench        6 of 12 items passed, 36 s
        fail run/test=backpressure: BENCH FAIL backpressure: cycle 21587:
        watchdog: no transfer for too long, sample beat 55 of 853, ...

Sign-off builds the bench with ``--output-groups 4 --output-split-cfuncs
1000``, and removing only those two options made the run pass.  Replacing the
clock gate's latch model by a flop did not change it, so the RTL was not the
suspect.  Per-cycle logs of both builds first differed at m_mf_tready, which
the bench drives.  Verilator 5.046 turned module variables that the bench
passed to a task's inout arguments (the random state and stall counters of
the two output ready generators) into temporaries of the calling process.
In every build the stall counters never counted, so the long stalls of the
backpressure case had not happened.  With the split options the random seeds
also fell to zero, both treadys stayed low, the MF FIFO filled and input
stopped.

The ready generators now keep their state in a struct returned by a
function.  The RTL was not changed.

=========================================  ==========================  ===================
Build                                      Before                      After
=========================================  ==========================  ===================
sign-off options, backpressure             hang at sample beat 55      pass, 9,869 cycles
without the split options, backpressure    pass, 5,898 cycles, MF      pass, 9,869 cycles
                                           stalled 634 cycles          (MF stalled 6,029)
sign-off bench, nine runs                  3 of 9 pass                 9 of 9 pass
=========================================  ==========================  ===================

The bench build of ``make bench`` now also starts every register at random
(``--x-initial unique``) with a fixed seed.
