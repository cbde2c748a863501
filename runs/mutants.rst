Coverage and mutants
====================

``signoff run signoff/gme_top.toml --only lock,design,bench,coverage,mutants``
on the complete RTL with the repaired bench::

    PASS  coverage     3 of 3 items passed, 48 s
    PASS  mutants      2 of 2 items passed, 259 s
        note: survivor 10 (all): rtl/top/gme_event_queue.sv:41:
              'kind[entry] != EVENT_RESPONSE' inverted, in the logic of event_queue.discard
        note: survivor 23 (all): rtl/lib/gme_sram_256x64.sv:10:
              corner_turn.sram_write[1] stuck at 1 at pin we_in of corner_turn.srams[1].ram.ram

Lines were 100% covered (566 of 566) and branches 99.6% (252 of 253; the
missed one is the reset synchronizer's test_mode bypass, which no functional
run selects).

Survivor 10 keeps RE events and discards responses when a framing error
flushes the event queue.  The framing run gained two scenarios in which the
flush finds responses queued behind RE work not yet issued: a group start one
RB early while m_mf is held, and an estimate tlast early while an RB waits for
its load.  The bench now requires every response of a cut run, in order, and
catches the mutant by an MF FIFO overrun.

Survivor 23 is not visible at the ports.  During a register-file load the SRAM
then also writes each word it reads with the content of the write-data
register, while the read returns the old word, so the loaded data are right.
SRAM 1 is loaded only for RB 1 of a closed group of 2 to 4 RBs, once a group,
and a group closes only after all 128 n beats, which rewrite every word of its
slot before the next load.  A flush or reset clears both group slots, so a
cut load is never resumed.  All nine runs pass with this mutant built in.

The tile's own run (``signoff/gme_tile.toml``) left one survivor, the clock
inverted at the clock gate of register-file word 11 of bank 1, which writes the
word half a cycle early.  The top never reads a word in the cycle after
writing it, but the tile's interface defines that edge.  The tile bench
(tb/gme_tile_tb.sv, six runs) reads every word at m+1 and m+2 of a write and
catches it.

=======================  ============  ============
Figure                   gme_top       gme_tile
=======================  ============  ============
lines covered            100%          100%
branches covered         99.6%         100%
mutants caught (30)      29            30
control mutants (20)     20            20
=======================  ============  ============
