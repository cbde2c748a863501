SRAM clock gate
===============

The fakeram_256x64 typical Liberty charges 1.345 pJ on the clock pin at every
rising and every falling edge, whatever ce_in is, and 0.129 mW of leakage.
Release 1.2 drives ce_in from a register only in the cycles that read or
write, but the clock ran free, so each SRAM took 2.82 mW at the workload in
run M6 (16.9 mW for the six).  The wrapper gme_sram_256x64 now gates the
macro's clock with gme_clock_gate, enabled by the same registered signal that
drives ce_in, with SE on scan_en.  The gate's latch takes the enable while
the clock is low, so the SRAM sees a rising edge in exactly the cycles whose
edge samples ce_in high.

In the top's clock tree each SRAM gate takes the place of the buffer that
drove the SRAM clock pin alone: it is found as the GCLK driver of the pin,
sized to ICGx5 and moved just outside the pin edge, and its CLK pin is the
branch point that the branch balance brings to the latest branch at SS.  The
other 88 gates keep their handling.  The hold stage now also writes
``6_4_hold_sram.rpt``: setup at SS and hold at FF to the SRAM inputs, from
their outputs and to the enables of their gates.

Run Y1 rebuilt the top from synthesis at commit 699d7d6 on a copy of run
M6's tile build folder, with the openroad sessions held to 6 threads.  The
tile's content stamps all matched and no tile stage ran.  make did rewrite
the merged tile views and the tile clock pin reports, whose rules go by file
time on scripts that a fresh clone touches (``merge_views.py``,
``clock_pin.tcl``), and each came out identical to M6's.

Timing
------

The SRAM clock pins keep their place against the top registers.  Arrivals in
ps, from the clock tree stage's report (estimated wires) and from the routed
top on the repair stage's extraction:

========================  =====================  =====================
Figure                    M6 (buffer)            Y1 (gate)
========================  =====================  =====================
SS, tree stage            415.8 to 431.7         421.4 to 428.2
  top registers' mean     421.9                  422.5
FF, tree stage            244.6 to 252.6         247.7 to 251.6
  top registers' mean     250.7                  250.8
SS, routed                429.3 to 444.8         417.3 to 422.4
  top registers' mean     441.1                  420.2
FF, routed                254.3 to 264.7         252.2 to 255.4
  top registers' mean     262.8                  255.9
========================  =====================  =====================

Worst slack at the SRAM pins on the routed top in ps (the flow's extraction
after the hold stage, typical SRAM view derated by 10%):

==================================  ======  ======
Check                               M6      Y1
==================================  ======  ======
SS setup to SRAM inputs             +499.4  +479.3
FF hold to SRAM inputs              +6.6    +5.6
SS setup from rd_out                +463.5  +449.6
FF hold from rd_out                 +179.5  +168.0
SS setup to gate ENA                --      +617.5
FF hold to gate ENA                 --      +81.6
==================================  ======  ======

The SRAM's 50 ps hold sets the FF figure, as before::

    corner_turn/srams[1].ram/clock_gate/icg/GCLK (ICGx5_ASAP7_75t_L)   25.6  268.6
    corner_turn/srams[1].ram/ram/clk (fakeram_256x64)                   3.4  272.0
                       50.0  315.3   library hold time
                            -321.0   data arrival time
                               5.6   slack (MET)

Whole top, in ps:

=======================================  ==============  ==============
Figure                                   M6              Y1
=======================================  ==============  ==============
tree stage, SS setup / FF hold           +9.6 / +2.5     +11.7 / +2.7
global route, SS setup / FF hold         -4.7 / -5.4     -16.3 / -0.4
repair stage, SS setup / FF hold         +9.8 / +4.7     +1.9 / +1.7
hold stage, SS setup / FF hold           +11.2 / +5.1    +17.4 / +5.1
sign-off slack, SS setup / FF hold       +11.2 / +5.11   +17.4 / +5.08
tile pins apart, SS / FF (hold stage)    13.1 / 13.6     14.1 / 14.8
=======================================  ==============  ==============

The global route's setup miss is on m_mf_tready into the MF FIFO count at
the east edge, and the repair stage closes it.  In the hold stage the line
after the setup swaps read -996.6 ps at SS, and the same swaps timed again
gave +17.4 ps, the stale reading that the stage's comment already names.
Sign-off's equiv, slack, clocks and electrical checks passed
(``signoff run signoff/gme_top.toml --only equiv,slack,clocks,electrical``):
7,831 register next states and 2,706 macro inputs proved equal, clock slew at
TT 36.5 ps on the registers, port skew 15.4 ps at SS.  The SRAM clock pins
see 51.9 ps of slew at SS and 26.2 ps at FF.

Power
-----

``signoff run signoff/gme_top.toml --only power`` on Y1's routed top, with
run M6's tile sign-off beside it (mode func, TT, the workload run, 100% of
105,911 pins annotated):

==============================  ========  ========
Figure                          M6        Y1
==============================  ========  ========
SRAM, corner turn, each (mW)    2.82      0.25 to 0.31
SRAM, Gram buffer, each (mW)    2.82      0.20 to 0.21
six SRAMs, Liberty (mW)         16.92     1.46
top's own cells (mW)            14.69     14.42
tiles, 8 x 11.64 (mW)           93.1      93.1
SRAMs from the limits (mW)      18.0      18.0
top, power_mw                   142.90    127.17
workload energy (nJ)            1,668.0   1,484.4
==============================  ========  ========

The six gates and the delay cells in front of them take 53 uW against the
87 uW of the six buffers that they replace.  Every figure rests on the
SRAM's typical-only Liberty and is an estimate.

Function
--------

``signoff run signoff/gme_top.toml --only bench,coverage,mutants`` on the
new RTL: bench 15 of 15 items, coverage 100% of lines and branches, mutants
29 of 30 and 20 of 20, the same draw as run B5 with the same survivor
(corner-turn SRAM 1 write enable held at 1).  No mutant of this draw lies in
the gate's enable, and nothing new survives.

Runtimes
--------

=============================================  ===========
Step                                           Wall time
=============================================  ===========
synthesis                                      40 s
floorplan, power grid, scan, placement         3.5 min
clock tree                                     5.5 min
global route and congestion picture            6.1 min
detailed route (6 threads)                     29.5 min
repair and route again, hold stage, finish     45.9 min
bench, coverage, mutants                       4.6 min
power                                          2.2 min
equiv, slack, clocks, electrical               4.5 min
=============================================  ===========

Not run: the rest of sign-off (DRC, LVS, IR drop, gate-level simulation,
routing and layout checks) and the project's own checks (targets script,
hierarchy comparison, scan shift, four-state run).  The tile pin spread and
the top skew above are the hold stage's figures, not the targets script's.
