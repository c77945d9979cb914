============================================
Release 1.7: restart epoch with confirmation
============================================

Release 1.7 mends the two ways in which release 1.6's restart epoch could come
back, within one handshake, to the value of the peer's answers to an earlier
announcement. The mend is in the RTL at both ends, so the layout is one new run of
the flow from ``rtl/``, with the spare cells placed on its routed layout as before.

The restart faults
==================

Release 1.6 flipped the one-bit epoch at every port reset that followed an
announcement, and set it to 0 at every reset of both domains. Two cases were found
at the ports of release 1.6, at D = 3 and D = 2, against a far end that keeps the
rules and with two blocks linked to each other:

* Both resets applied together twice within one handshake. The first announcement
  (epoch 0) was taken by the peer, the second (epoch 0 again, after the clear) was
  lost, and the block took the peer's repeated answer to the first. The peer then
  dropped the whole new stream as below R, and the link stopped until the next
  reset. The same happened when a port reset alone had flipped the epoch to 0
  before.
* Three port resets within one handshake. The third flip returned the epoch to
  the value of the first announcement, which the peer still answered at every
  repeat interval. With the later announcements lost, or the third held behind
  ``pcs_tx_ready``, the block took that answer.

The mend (specification, section "Restart") keeps the epoch value from changing
until the block knows that the peer has taken an announcement of the current
value. A port reset after a completed handshake flips the epoch and confirms it.
A port reset while restarting, after an announcement, keeps the epoch and marks
it unconfirmed. An answer that returns an unconfirmed epoch shows that the peer
has passed every announcement of the other value, so the block flips the epoch,
confirms it and announces it at once, and takes only an answer to the flipped
value. The line keeps the order of codewords, so this holds for any number of
resets and any losses.

A reset of both domains leaves the block with no record of what it sent, and no
field of an old answer tells it from a new one. The clear now sets the epoch to
0, unconfirmed, and starts a quiet time of 4,095 cycles in which no answer counts,
so that everything sent before the reset has arrived or been lost. That assumes a
line round trip, with both blocks, below 4,095 cycles, more than twenty times the
loop that the slots are sized for. The confirmation then covers a peer that still
answers an old announcement of epoch 0. The link now comes up about 3.7 us after
power-up.

The block also asks for a control codeword at the confirming flip, and when a
further announcement changes its peer_epoch while it is peer-restarting (rule 3),
so that each step of the handshake costs a round trip and not a repeat interval.

Protocol models
---------------

The message model follows the rule at both ports, and a reset of either port may
be a reset of both domains, which clears the epoch and starts the quiet time. The
model has no time, so the quiet time ends only when neither line holds a codeword
from before that reset, or one sent while such a codeword was still on its way
(protocol models, section "The restart epoch"). ``make model`` now includes the
three-reset runs with the middle epoch still on the line or lost, on which
release 1.6's rule stopped, and the same three resets with any of them a reset of
both domains, with and without a loss. All 21 runs pass (the largest with the
safety properties only). ``make model-answer`` shows release 1.6's rule failing
at those sizes, and the current rule failing without its quiet time or with the
clear leaving the epoch confirmed:

.. code-block:: text

   model check messages_epoch_line, expected to fail
           Assertion failed: ... unexpected: acknowledge of a sequence never sent
   model check messages_epoch_cleared, expected to fail
           Assertion failed: ... unexpected: acknowledge of a sequence never sent
   model check messages_no_quiet, expected to fail
           Assertion failed: ... unexpected: acknowledge of a sequence never sent
   model check messages_clear_confirmed, expected to fail
           Assertion failed: ... unexpected: acknowledge of a sequence never sent

Tests
-----

The testbench and its models were changed from the specification by a different
hand from the RTL.

* reset_thrice (llr_tb, at the end of ``+test=far_reset`` and alone): three port
  resets within one handshake. The far end takes the first announcement, and the
  second and third are lost. In a second pass only the second is lost, and
  ``pcs_tx_ready`` is held low from the third reset until the far end's next
  answer has been decoded, so the first control codeword must announce the third
  base with the flipped epoch.
* both_resets (llr_tb, the same): both resets twice within one handshake, released
  in the power-up order, with the second announcement lost, and a port reset that
  flips the epoch to 0 followed by both resets. A stale answer with the first base
  must arrive and be ignored.
* reset_thrice and both_resets in the link testbench, with two blocks: each end in
  turn, with announcements taken off the line or erased, and one end with
  ``pcs_tx_ready`` held low.
* Every case checks that no control codeword with restart_req = 0 leaves before an
  answer that the far end sent after it took an announcement of the block's latest
  reset, and that the stream from the latest base is delivered in order. Every
  llr_tb and link run now checks each control codeword's epoch, restart_req and
  peer_epoch against a model of the rule, and that the control codewords that the
  rule asks for follow within the bound.
* The reference model and the known-answer case files follow the rule. The
  link-up preamble is now the peer's announcement, its answer that returns epoch 0
  and flips the block's epoch to 1, and its answer that returns epoch 1. Unit tests
  cover each part of the rule and both reported cases, and each of these fails on
  release 1.6's rule.

``make before-mends`` runs the four new runs on release 1.6's RTL (``rtl/`` at
a6e4805), and none passes::

  before-mends: 0 of 4 runs passed on release 1.6

``make before-mends-1.5`` keeps release 1.6's evidence on release 1.5's RTL (0 of 3).

On the final RTL the sign-off bench passed 16 of 16 runs, coverage was 99.8% of
lines and 99.7% of branches, and 28 of 30 mutants and 20 of 20 control mutants
were caught (the two framer survivors of earlier releases). ``make link-bench``
passed 11 of 11 runs, ``make stress STRESS_SEEDS=10`` 20 of 20, and ``make
bench-regs`` and ``make peer-faults`` passed. The workload run now takes 25,224
cycles, 4,232 more than before, because it waits out the quiet time at power-up,
and still measures 576 Gb/s each way.

The first pass of the new testbench took the quiet time from the later of the
two reset releases, which an early wording of the interface gave, and failed
``enables`` and the link run ``handshake_ack`` on an answer that the RTL rightly
took. The interface now states the start as the RTL has it, at the end of the
clear, and the testbench follows it.

The layout
==========

The flow ran unchanged from ``rtl/`` (five minutes on eight threads), and the spare
stage placed the same 841 spare cells. The new RTL adds 13 registers to the retry
controller, the 12-bit quiet count and the confirmed flag. The first full
sign-off of the new layout, with the testbench still at release 1.6's rule, passed
every physical check at both levels, and its own four-state reset check failed: the
check's mid-traffic port reset waits for traffic, which now starts only after the
quiet time, so no reset came within its 3,000 cycles::

  reset check: FAIL: no port reset in mid-traffic

The check now runs 7,500 cycles with traffic from cycle 4,900, and its mid-traffic
reset falls at cycle 4,923. The record check then needed the workload's figures
renewed (``signoff run ... --record --only bench,power`` for each level), because
the run is longer and the power, averaged over it, is lower.

Sign-off
========

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of 077988c built both
layouts, byte for byte those of our working build, and signed off the two levels
side by side in 111 minutes. CI (``.ci/run``, empty HOME, clean clone of 077988c, run
beside the release run) passed in 21 minutes::

  SIGNOFF PASS balonne_llr: 30 passed; not applicable: frozen, antenna, rebuilt, levels
  SIGNOFF PASS balonne_llr-spares: 32 passed; not applicable: antenna, levels

Own checks of the release run::

  scan shift: pass, 16 chains
  reset check: pass
  clock check: pass at SS and FF
  insertion SS: mean 316.2 ps over 12172 sinks
  skew SS: 37.3 ps (at most 80)
  congested GCell edges: 49 in all, 0 over the macro rows
  spare check: pass
  views timing SS: largest difference 1.09 ps (pcs_tx_tag[10] hold), tolerance 2.00 ps

==============================  ==============  ==============
Figure                          Release 1.6     Release 1.7
==============================  ==============  ==============
Setup at SS, spare layout       +108.9 ps       +96.5 ps
Hold at FF, spare layout        +6.0 ps         +6.5 ps
Setup in shift at SS            +2.20 ns        +2.41 ns
Synthesis cells                 58,313          58,898
Routed cells with spares        74,093          75,158
Cell area                       11,129 um2      11,224 um2
Wire length, spare layout       1.26 m          1.24 m
Static drop, VDD and VSS        1.78% / 1.53%   1.48% / 1.52%
Power at TT, workload           128.2 mW        118.0 mW
clk_port insertion at SS        287.5-339.0 ps  297.6-335.0 ps
Mean insertion at SS            307.3 ps        316.2 ps
Skew at SS                      51.5 ps         37.3 ps
Trunk spread at SS              7.8 ps          5.1 ps
SLVT share                      1.8%            1.2%
Scan chains                     791-797         790-797
Congested edges at placement    59, none on     49, none on
                                rows            rows
Hold buffers                    5,999           6,311
Spares: nets rerouted           807             693
View check, worst               0.71 ps         1.09 ps
==============================  ==============  ==============

The power is lower only because the workload run now starts with the quiet time,
over which the activity is averaged. Two things stay unchecked. The quiet time
rests on the line's round trip being shorter than 4,095 cycles, which is an
assumption of the design (specification, section "Restart"), and
``messages_peer_cleared_loss`` proves the safety properties only.
