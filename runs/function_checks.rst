Function checks in CI
=====================

The sign-off command's lock, design, bench and mutant checks, as CI runs them
(``make bench``), on a clean clone.

The first mutant runs stopped before drawing any mutant, because the bench's run
``+test=repair`` failed on the RTL as Yosys reads it (3 NAKs and 93 replayed
codewords, none on the RTL itself). Reading the receive modules one at a time
with Yosys and swapping each into the bench found the cause in the repair
engine: a variable part-select on the left of an assignment
(``queue[queue_after_pop * ENTRY +: ENTRY] <= push_entry``) becomes a shift by
a negative amount after reading, and Verilator takes a negative index as 0, so
the queued repair rebuilt the wrong rows. The entry is now written through
constant selects, and both readers agree.

With that fixed, on commit 881335e::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 81 s
    FAIL  mutants      1 of 2 items passed, 416 s
          fail all: 83.333 % (at least 85), 25 of 30 caught
    figures: bench_tx_gbps=576 bench_rx_gbps=576 bench_cycles=20181

The control-logic draw passed. The survivors of the general draw were the reset
synchronizer's second stage without its asynchronous clear, a bit of the
framer's set-index arithmetic, the reset value of a clk_port counter, the
receiver counting a control codeword as a dropped numbered arrival while
receive is disabled, and a bit of the framer's acknowledge compare. The bench
gained two checks from the specification in answer: outputs idle at the first
clock edge of a port reset, and no NAK after receive is enabled again when only
control codewords arrived while it was disabled.

With the two checks, on commit a7e1374::

    PASS  lock         2 of 2 items passed
    PASS  design       14 of 14 items passed
    PASS  bench        16 of 16 items passed, 67 s
    PASS  mutants      2 of 2 items passed, 378 s

Three survivors of the general draw remain, and one of the control draw, each
still owed a better test: a bit of the framer's set-index arithmetic
(``locate_index``), the reset value of a clk_port counter in the register
block, a bit of the framer's acknowledge compare (``ack_ahead_pending``), and
the restart term of the group buffer's slot skip.
