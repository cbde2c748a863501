Release 1.3, power recovery
===========================

Release 1.3 takes 10% off the power at the workload at both levels, with the
function, ports, timing and floorplan of release 1.2.  Its levers are chosen
from the breakdown of release 1.2 below.

Breakdown of release 1.2 (W1)
-----------------------------

Run W1 is ``make power-breakdown`` on release 1.2's final databases (run M6,
signed off again at commit 9ed98e1 in run M7), read in place, with
sign-off's TT parasitics of each level given as inputs::

    make power-breakdown POWER_TILE_DB=.../gme_tile/6_final.odb POWER_TOP_DB=.../gme_top/6_final.odb \
      POWER_TILE_SPEF=.../signoff/gme_tile/parasitics/TT.spef POWER_TOP_SPEF=.../signoff/gme_top/parasitics/TT.spef \
      POWER_TILE_LIB=.../gme_tile/views/gme_tile_tt.lib

The script writes both netlists from the databases and builds one Verilator
model of the locked top bench over the top's netlist and eight copies of the
tile's, with cell models written from the PDK's TT Liberty.  The model took
10.7 minutes to build on 3 threads (a trial of the top's RTL over the tile
netlists took 8.2 minutes), so the top and the tiles are not simulated
apart.  The workload run is made as sign-off's activity run makes it
(``+verilator+seed+1 +test=workload +period_ns=1``, core_clk at 1 GHz), and
a SAIF trace covers the whole run, 11,672.5 ns.  One OpenROAD session a
level reads the TT libraries, the database, the SPEF and the port drivers
and loads of the mode func SDC, and annotates every pin of each copy from
its own part of the trace in turn.

Two details decide the figures.  The SDC's clock is deleted before the
annotation, because OpenSTA gives every pin of a defined clock the clock's
activity whatever is annotated, which would show every gated clock as free
running.  Verilator's trace misses the clock's own net: core_clk and every
net that only buffers it read as constant low, while the gated clocks behind
the ICGs trace correctly (product_gate: 21,386 transitions, 0.916 of the
cycles).  The pins ahead of the first clock gate (534 in the tile, 2,949 in
the top) therefore take the bench's clock, two transitions a ns at a duty
of 0.5.  A flop's clock pin power comes from a second report with the flop's
D, SI, SE and QN at no activity, and register data is the rest of its
internal and switching power.

Against sign-off, copy 0 reads 11.647 mW for 11.640 mW (internal 6.783
against 6.779, switching 4.837 against 4.834, leakage 0.028), 0.06% high.
The top's own cells read 14.687 mW for 14.692 mW in sign-off's instance
table, and the six SRAMs 16.915 mW for 16.920 mW.  The small gaps come from
the inputs of the two simulations.  This run drives the tiles from the
top's netlist, where sign-off drives them from the top's RTL, and its first
cycle after power-on differs (one stall cycle on each output, against none
in sign-off's run, before the workload's window).  The port drivers also
differ (the SDC's BUFx4 with its computed input slew, against sign-off's
BUFx4 with no input transition).

======================  ===============  ==============================
Item                    gme_tile         gme_top
======================  ===============  ==============================
Pins annotated          100% of 110,256  100% of 106,998
Workload run            11,672.5 ns      11,672.5 ns
Energy of the workload  1,089.33 nJ      368.87 nJ
                        (eight copies)   (own cells and SRAMs' Liberty)
======================  ===============  ==============================

A first pass annotated 99.35% of the tile's pins.  The 360 clock buffers
whose names the database stores with escaped brackets (the lane product
clocks and regfile word clocks) missed the exact lookup and kept OpenSTA's
propagated activity, which gave the same power.  The session now finds such
pins through their instance.

Eight copies
~~~~~~~~~~~~

Each copy with its own activity, in mW.  The clock columns are equal
because every copy's clock gates open in the same cycles.

====  =====  =============  =============  =======  ======  =========
Copy  Clock  Register data  Combinational  Leakage  Total   Energy nJ
====  =====  =============  =============  =======  ======  =========
0     3.222  1.352          7.046          0.028    11.647  135.95
1     3.222  1.410          7.270          0.028    11.929  139.24
2     3.222  1.386          7.237          0.028    11.872  138.58
3     3.222  1.356          7.170          0.028    11.775  137.44
4     3.222  1.326          7.091          0.028    11.667  136.18
5     3.222  1.293          7.014          0.028    11.556  134.89
6     3.222  1.266          6.941          0.028    11.456  133.72
7     3.222  1.243          6.930          0.028    11.422  133.32
Sum                                                 93.325  1,089.33
====  =====  =============  =============  =======  ======  =========

The sum is 0.2% above sign-off's eight times copy 0 (93.12 mW).  Copies 1
to 7 carry a partial sum on the chain, whose unit reads 0.56 mW there
against 0.389 mW in copy 0, and their chain_in hold buffers toggle with it.
The feeder bus moves less towards the east, so the feed pin registers fall
from 0.379 mW in copy 0 to 0.260 mW in copy 7.

============  =====  =====  =====  =====  =====  =====  =====  =====
Unit (mW)     0      1      2      3      4      5      6      7
============  =====  =====  =====  =====  =====  =====  =====  =====
chain         0.389  0.561  0.561  0.561  0.560  0.559  0.559  0.559
hold buffers  0.317  0.430  0.398  0.362  0.329  0.293  0.258  0.228
pin regs      0.379  0.362  0.345  0.328  0.311  0.294  0.278  0.260
============  =====  =====  =====  =====  =====  =====  =====  =====

Tile, copy 0
~~~~~~~~~~~~

===========================  ======  =====
Group                        mW      Share
===========================  ======  =====
Clock buffers and inverters  1.875   16.1%
Clock gates                  0.035   0.3%
Flop clock pins              1.312   11.3%
Register data                1.352   11.6%
Combinational                7.046   60.5%
Leakage                      0.028   0.2%
Total                        11.647  100%
===========================  ======  =====

The clock network (buffers, gates and flop clock pins) is 3.22 mW, 27.7%.
The unit table gives the clock gates and flop clock pins of each unit under
clock, and the clock tree's buffers as a unit of their own.

================  =====  =====  =====  ========  =====  =======  =====
Unit              Cells  Flops  Clock  Reg data  Logic  Leakage  Total
================  =====  =====  =====  ========  =====  =======  =====
Clock tree        468    0      1.875  0         0      0.004    1.878
Tree              2,995  184    0.177  0.261     1.118  0.003    1.559
Lanes 0 to 7      16112  512    0.502  0.530     4.760  0.008    5.800
Each lane         2,014  64     0.063  0.066     0.595  0.001    0.725
Operands          1,110  392    0.264  0.243     0.150  0.001    0.659
Chain             948    130    0.132  0.074     0.183  0.001    0.389
Pin registers     210    210    0.213  0.165     0      0.001    0.379
Regfile           7,188  2,048  0.012  0.058     0.270  0.009    0.349
Hold buffers      1,890  0      0      0         0.317  0        0.317
Control           218    46     0.047  0.021     0.029  0        0.097
Repair buffers    140    0      0      0         0.063  0        0.063
Glue logic        212    0      0      0         0.059  0        0.059
Input buffers     279    0      0      0         0.058  0        0.058
Output buffers    69     0      0      0         0.038  0        0.038
Scan enable tree  137    0      0      0         0      0.001    0.001
================  =====  =====  =====  ========  =====  =======  =====

The lanes range from 0.702 to 0.746 mW.  Among the registers, the feed pin
register (feed_data_q, 128 flops clocked every cycle) takes 0.130 mW at its
clock pins and 0.143 mW of data, operand_b 0.119 mW at its clock pins for
0.035 mW of data (its bits toggle 0.069 times a cycle), and rf_wdata_q 0.065
mW at its clock pins for 0.017 mW of data.

Top, own cells and SRAMs
~~~~~~~~~~~~~~~~~~~~~~~~

The SRAMs' figure is their typical Liberty power.  The 18 mW that the top's
limits add (3 mW an SRAM) and the eight tiles are outside this table.

===========================  ======  =====
Group                        mW      Share
===========================  ======  =====
Clock buffers and inverters  4.258   13.5%
Clock gates                  0.248   0.8%
Flop clock pins              2.020   6.4%
Register data                2.563   8.1%
Combinational                5.558   17.6%
Macros (six SRAMs)           16.141  51.1%
Leakage (0.773 in SRAMs)     0.813   2.6%
Total                        31.602  100%
===========================  ======  =====

===================  =====  =====  =====  ========  =====  =======  ======
Unit                 Cells  Flops  Clock  Reg data  Logic  Leakage  Total
===================  =====  =====  =====  ========  =====  =======  ======
SRAMs, six           6      0      0      0         16.14  0.773    16.915
Clock tree           1,626  0      4.258  0         0      0.009    4.267
tiles[*].feed_stage  3,887  1,784  0.833  0.743     0.480  0.005    2.062
mf_queue             7,003  2,338  0.122  0.614     1.286  0.009    2.031
Repair buffers       2,640  0      0      0         1.893  0.001    1.894
re_fifo              4,616  1,552  0.167  0.540     0.870  0.006    1.582
sample_skid          597    279    0.160  0.182     0.230  0.001    0.573
sequencer            932    243    0.247  0.091     0.054  0.001    0.393
Hold buffers         2,037  0      0      0         0.340  0        0.340
est_skid             363    151    0.136  0.125     0.058  0        0.319
configuration        983    166    0.169  0.039     0.027  0.001    0.235
corner_turn          1,416  143    0.088  0.039     0.071  0.001    0.199
collector            164    66     0.067  0.054     0.031  0        0.152
mf_port              130    59     0.060  0.052     0.023  0        0.135
gram_buffer          1,910  572    0.069  0.034     0.012  0.002    0.117
estimate_input       358    61     0.062  0.013     0.036  0        0.112
Input buffers        232    0      0      0         0.091  0        0.091
event_queue          193    34     0.035  0.009     0.006  0        0.049
Output buffers       143    0      0      0         0.042  0        0.042
response_queue       581    199    0.010  0.016     0      0.001    0.027
reset_tree           47     21     0.021  0.005     0      0        0.027
sample_input         196    11     0.011  0.005     0.009  0        0.025
context_queue        375    142    0.006  0.001     0      0.001    0.007
Other (top level)    48     4      0.004  0.001     0      0        0.005
Scan enable tree     261    0      0      0         0      0.001    0.001
===================  =====  =====  =====  ========  =====  =======  ======

Clock gates
~~~~~~~~~~~

The enable rate is the gated clock's transitions over its source clock's,
over the whole run.  The tile's rates are the same in all eight copies.

==========================================  =====  ==============
Clock gate                                  Gates  Enable rate
==========================================  =====  ==============
tile full.lanes[*].multiplier/product_gate  8      0.916
tile full.operands/operand_gate             1      0.916
tile full.operands/sample_gate              1      0.111
tile full.tree/pair_gate                    1      0.916
tile full.tree/contribution_gate            1      0.916
tile regfile/banks[*].words[*].gate         32     0.000 to 0.001
tiles[*].feed_stage/slot_gate               8      0.112 to 0.894
tiles[*].feed_stage/rf_gate                 8      0.013 to 0.099
mf_port/data_gate                           1      0.888
est_skid/entries[*].gate                    2      0.768
sample_skid/entries[*].gate                 2      0.491
corner_turn/write_data_gate                 1      0.099
re_fifo/entries[*].gate                     12     0.074
gram_buffer data, write and port register   3      0.028
mf_queue/entries[*].gate                    40     0.022
gram_buffer/queue/entries[*].gate           5      0.005 to 0.006
context_queue/entries[*].gate               2      0.000
response_queue/entries[*].gate              4      0.000
==========================================  =====  ==============

The pin registers of the tile and the SRAMs' clocks have no gate: they take
every edge.

Runtime and what was not covered
~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~~

The whole of ``make power-breakdown`` takes about 18 minutes: netlists
10 s, the model 10.7 minutes, the workload run with its trace 2 minutes (the
SAIF is 113 MB), the trace's conversion 11 s, the tile's session with its
eight copies 1.7 minutes and the top's 3.2 minutes.  ``make power-copies``
runs the same steps without the top's session.  ``make power-copies-bad``
takes 14 s.

Glitch power is not modelled, since the simulation has no delays.  The
tiles' own Liberty power inside the top's session is left out of the top's
table, since the tile copies are counted from their netlists.  The trace's
missing clock net is made good from the bench's clock, not from the trace.

Levers
------

The breakdown points at registers that are clocked in every cycle while
their data changes seldom, at the clock tree, and at the SRAM clocks.  The
arithmetic itself is the work of the engine: in a matched-filter job every
cycle multiplies a new row of estimates by the held sample, so the lanes'
products, the tree and the chain change in every valid cycle and were left
as they are.  Leakage is 0.028 mW of the tile's 11.64 mW (0.24%), so
threshold swaps were not tried.

The levers, in the order of their worth on tile 0:

* Tile clock tree (runs K3 to K29 on release 1.2's placed tile).  BUFx10 on
  the levels above the leaves, each cluster's leaf picked from BUFx4f,
  BUFx6f and BUFx8 by its load, and after the tree every buffer that drives
  only flop clock pins shrunk to the smallest cell that keeps 50 ps of slew
  at SS.  At placement estimates the clock buffers drew 1.07 mW against
  1.90 mW (K21 against M6's tree) with 66.8 ps of skew against 70.6 ps.
* Pin registers of the feed and register-file fields (139 and 69 flops),
  which loaded in every cycle, now load only with feed_valid and rf_we.
* Operand b takes the sample at the first step of a matched-filter job and
  holds it for the job's eight steps (read_load_b), where it reloaded the
  same value in every step.  The sample register (128 flops) goes, since the
  feed pin register holds the sample until the tile's next job, at least
  eight cycles later (Tile interface, section Jobs).
* Each feed stage of the top keeps a copy of its own tile's slot, loaded
  only with that tile's slots.  The tile's feed_data pins toggled 0.44 times
  a cycle a bit in tile 0, because the stage register also carries the
  slots of every tile further east, and 738 input and hold buffers at those
  pins drew 0.31 mW.
* The SRAM clocks are gated in the wrapper (design review H1).
* Holding operand a while a Gram job sweeps b was tried and dropped: the
  tile bench writes the register file during Gram jobs, and the Tile
  interface lets a read two edges after a write see the new word, so the
  held row went stale (gram, mixed, regfile, reset and extremes failed).

Every new enable is a registered flag (design review H3).  Their slack at SS
on the routed tile of run A2 (mode func, extracted):

Clock gate                     Enable from                 Setup (ps)  Hold (ps)
feed_gate                      feed_valid pin (600 ps)     +81.0       +174.2
write_gate                     rf_we pin (600 ps)          +78.2       +174.1
operands/operand_b_gate        control read_load_b         +544.3      +294.1

Tile runs A1 and A2
-------------------

Both runs built the tile from RTL to GDS in a clean clone (``make
tile-final``) and measured it with ``signoff run signoff/gme_tile.toml
--only power``.  A1 is the RTL levers with release 1.2's tree, at commit
4cf1253.  A2 adds the new tree, at commit 0d0808a.

Tile at the workload    M6         A1         A2
power_mw                11.640     10.821     9.842
internal                6.779      6.275      5.446
switching               4.834      4.519      4.371
leakage                 0.028      0.027      0.025
clock                   1.913      2.061      1.057
sequential              2.675      2.116      2.141
combinational           7.053      6.644      6.645
energy (nJ)             135.87     126.31     114.89
flops                   3,522      3,395      3,395
clock gates             44         46         46

The sign-off groups put the clock gates' output nets in the clock group,
which is why A1's clock figure rose while the flops' fell.  A2's timing on
the extracted tile (the flow's final reports):

Figure                              M6               A2
setup WNS at SS                     +18.7 ps         +26.5 ps
hold WNS at FF                      +3.55 ps         +5.7 ps
insertion / skew at SS              273.8 / 56.5 ps  285.1 / 51.1 ps
insertion / skew at FF              161.5 / 35.8 ps  161.8 / 29.9 ps
flops from the pin at SS, 20 ps     184.5 to 257.9   206.0 to 266.8
chain registers apart at SS         16.4 ps          10.8 ps
hold buffers after the tree         1,829            1,439

The flow's report times the flops with the tile's derates.  Timed from an
undriven clock pin at the top's pin transition, as the top's targets script
does, the tile's flops span 60.8 ps at SS against 73.4 ps in M6, just below
the 61 ps at which the top's own registers set the top skew (design review
H4).

Top trial A3
------------

Run A3 built the top at commit fcb8a75 (A2's tile, the SRAM clock gates and
the feed stage copies) from RTL to GDS in A2's clone (``make top-final``).
The SRAM pins meet setup and hold at SS and FF (worst hold at FF 13.4 ps, at
gram_buffer/srams[1] wd_in[56]; no violated endpoint in the hold stage's SRAM
report).  The top does not close yet.  Its global route read -19.2 ps of
setup at SS against -4.7 ps in M6, and after the repair and hold stages::

    ss  setup wns     2.0 ps  tns        0.0 ps
    ss  hold  wns    11.3 ps  tns        0.0 ps
    ff  setup wns   170.3 ps  tns        0.0 ps
    ff  hold  wns    -9.6 ps  tns     -101.6 ps

The placement has 8,929 top flops against 7,825 (the eight feed stage
copies add 973).  The hold misses at FF were not traced before this record
was written, and neither the top's power nor its sign-off was run on A3.
They are the next work, ahead of the closing run.

.. figure:: img/a2_tile.png
   :width: 30%

   Routed tile of run A2 (flow/gme_tile/picture.py).

.. figure:: img/a3_top.png
   :width: 90%

   Routed top of trial A3 (the flow's picture script).
