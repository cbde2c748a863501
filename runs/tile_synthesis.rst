Tile synthesis and the lane count
=================================

Synthesis of gme_tile in ORFS at the WC corner, hierarchical, with an empty
adder map and ``SYNTH_ARGS = -noabc``, so that ABC maps the whole netlist.
Slack is from STA on 1_synth.odb at SS with the flow SDC, an ideal clock and
no wires.

===  ==========================================  ======  ========  ==========  =====================
Run  Settings                                    Cells   Area um2  Slack ps    Outcome
===  ==========================================  ======  ========  ==========  =====================
S1   ABC speed script, LVT and RVT               29,656  3,781.1   +78.3       earlier RTL
S2   ABC_AREA = 1, LVT and RVT                   --      5,304.4   +263.5      rejected, 40% area
S3   ABC speed, LVT, RVT and SLVT                28,969  3,704.6   +212.5      rejected, 32.5% SLVT
S4   as S3 with SLVT barred in synthesis only    28,969  3,701.5   +59.6       kept
===  ==========================================  ======  ========  ==========  =====================

S3 mapped 9,404 of 28,969 cells to SLVT, over the 28% limit, so S4 keeps
SLVT in the dont-use list for synthesis and leaves it to timing repair.  S4
has 3,522 flops (DFFHQNx1 in LVT) and 44 ICGx1 clock gates.  Its worst path
ends at the first pair adder of the tree (full.tree/pair_imag[2][14]).

Lane count
----------

The lane count was chosen from synthesis at 8 lanes, against the
specification's figure of about 26,000 tile cells.  The RTL implements 6, 7
and 8 lanes.  Counts at fewer lanes are larger, because the per-lane operand
selects and the split tree cost more than the multipliers that are saved:

=====  =====================  =====  ======================  ========
LANES  Generic cells (Yosys)  Flops  Cells, flow synthesis   Area um2
=====  =====================  =====  ======================  ========
8      27,920                 3,522  28,969 (S4)             3,701.5
7      31,762                 3,777  32,766                  4,123.6
6      28,802                 3,602  29,925                  3,777.8
=====  =====================  =====  ======================  ========

The generic counts come from ``synth -flatten`` in Yosys on the RTL at commit
8a6524f.  The flow's counts come from the S4 settings, with the lane count
given to synthesis as ``VERILOG_TOP_PARAMS="LANES 6"`` (and 7) in separate
work folders.  LANES stays at 8: it is the nearest of the three to 26,000 cells,
and the only one that meets the schedule of 8 cycles an RE.  The tile is
about 11% above the specification's estimate.
