Release 1.2, base revision
==========================

Release 1.2 builds both levels from RTL again.  It carries release 1.1's
ERRORS register in the RTL, reads ID as 0x474D4503, stretches every reset to
at least four cycles (Interface, section Reset), aligns the top's own
registers to the tiles' flop range at the transition that the tile pin
buffers give, keeps the tile clock tree's double-spacing rule on its two
upper levels only, and writes the tile views with VDD and VSS as pg_pin
groups and a clock transition axis from 10 ps.  Release 1.2 is not signed
off: no closing run has been made, and the working build D1 misses the top's
skew and tile pin targets.

Reset runs (B3, B4)
-------------------

The bench run reset_pulse gives rst_n pulses of 1, 2 and 3 cycles, once while
idle and once in the middle of a 40-RE RB at full rate, in func and with
test_mode 1.  After each it offers a packet and a sample beat at the first
edge that tready allows, and then holds m_mf while all 40 credits are taken,
so a surplus credit overwrites a result in the MF FIFO.  The bench now takes
R1 as no earlier than A5 and moves every edge two earlier with test_mode 1.

Run B3 is ``signoff run signoff/gme_top.toml --only lock,design,bench`` with
release 1.1's reset block.  It failed (8 of 12 runs pass)::

    BENCH FAIL reset_pulse: cycle 952: port open at edge A5 of reset 0: s_sample_tready 1 s_est_tready 1 m_mf_tvalid 1 ...
    BENCH FAIL reset_pulse: cycle 956: m_mf beat 363: expected z layer 0 ... exponent 16, got z layer 3 I 112402 Q -14283 exponent 5
    fail run/test=reset: ... port open at edge A7 of reset 1
    fail run/test=errors: ... port open at edge A8 of reset 0
    fail run/test=saturation: ... port open at edge A9 of reset 0

The second line is the stale chain result of the design review's G1.  The
runs reset, errors and saturation have resets shorter than four cycles and
fall under the new rule.  Each of the 12 pulses, run alone in a case of its
own, also failed on the old block.

Run B4 is the same command with coverage and mutants on release 1.2's reset
block, which holds the synchronized reset low for at least four cycles
before its tree:

=========  ===================================================
Check      Result
=========  ===================================================
bench      15 of 15 items (12 runs), 30 s
coverage   100% of 579 lines, 100% of 260 branches
mutants    29 of 30, 20 of 20 in control logic (308 s)
=========  ===================================================

The surviving mutant is release 1.0's (corner-turn SRAM 1 write enable held
at 1).  A copy of the RTL whose sequencer starts with 41 credits fails
reset_pulse at every reset.  The four-state run passes with its 8 power-on
cycles (the stretcher has no reset of its own; 3 cycles fail, 4 pass).

The bench does not drive ERRORS.sample_framing to 0xFFFF: each sample
framing error drops both inputs up to the next slot start, so the count
needs at least 8.4 million cycles.  It stands in ``signoff/pending``.

Working build D1
----------------

Run D1 is a working build of the tile and the top in one build folder from
commits 5714156 to bffbbe0, with the reset fix, the top's new alignment and
the route rule, and with the tile views of release 1.1's form (the pg_pin
views came later).  It was not a clean checkout and ran beside other work.
Figures are from the flow's reports and from ``make targets-top`` on the
final databases.

The tile came out as in run M5: setup +17.5 ps at SS, hold +20.9 ps at SS,
skew 56.6 ps in the flow's report.  From an undriven pin at 20 ps (SS) its
flops arrive at 184.4 to 257.8 ps, mean 221.2 ps, and at 12 ps (FF) at
112.3 to 156.2 ps.

The top placed at -314 ps on the tile's clock tree views (scan_en of tile
0), which the clock tree stage repaired on the final views.  Its tree report
estimated the top's registers inside the tiles' range at SS::

    corner top flops         tile flops        tile pins     inside by     top skew
    ss       385.4   453.0    381.9   461.6  197.5 203.8    3.5   8.6     79.7 (floor 79.7)
    ff       223.3   273.0    230.0   277.7  117.7 121.5   -6.7   4.7     54.4 (floor 47.7)

Global routing had no overflow, detailed routing ended with 0 violations,
and the repair stage and the hold stage ended at setup +5.5 ps at SS and
hold +5.0 ps at FF (flow's extraction).  The targets script on the final
top:

.. list-table::
   :header-rows: 1

   * - Figure
     - Limit
     - D1
     - M5 (release 1.1)
   * - Top skew at SS, FF
     - 100 ps; G2 at most tile skew + pins + 2 ps and 90 ps
     - 117.4 ps (floor 94.2), 89.8 ps
     - 96.0 ps, 57.4 ps
   * - Top registers, tile flops at SS
     - inside the tiles' range
     - 342.3 to 409.0 ps, 367.6 to 459.8 ps
     - --
   * - Tile pins at SS, FF (after swaps)
     - 15 ps
     - 18.8 ps, 19.6 ps
     - 11.7 ps, 10.5 ps
   * - Tile pins before the swaps, SS and FF
     - N2: 14.4 ps, 11.1 ps
     - 33.9 ps, 27.4 ps
     - --
   * - Clock insertion at SS
     - 600 ps
     - 459.8 ps
     - 440.6 ps
   * - Setup at SS, hold at FF (flow)
     - met
     - +5.5 ps, +5.0 ps
     - --

Both clock changes missed on the routed top.  The top's registers ended
25 ps early of the tiles' range, where the tree stage had centred them on
estimated wires: the drift from estimate to routes that earlier runs showed
(the top registers stuck out early by 2.3 to 10.9 ps in runs M2, M4 and M5)
is larger with the new centring, and the old alignment at 75 ps had put the
registers about 11 ps later by chance.  The tile pins came out 33.9 ps apart
before any swap, although the tree stage estimated them 6.3 ps apart: tiles
2 and 3 arrive about 11 ps early and tiles 6 and 7 about 15 ps late.  The
rule on the tile tree's upper levels alone did not repeat run N2's spread on
this placement.  The next work is to balance both on the routed clock wires,
in the hold stage, where the tile pin balance already swaps flavours on the
extracted routes; the top's alignment can be corrected there by the flavour
of the register tree's upper buffers.

Not run on D1: sign-off, the hierarchy comparison, scan shift and the
four-state run on its netlist.  The repair trial of the design review's G3
(the repair in a session thrown away, its cells applied to the routed
database and routed alone) has not been made.

.. image:: img/top_d1.png
   :width: 600
