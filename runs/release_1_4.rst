================================================
Release 1.4: receive, restart and settings mends
================================================

Release 1.4 mends ten faults of release 1.3's RTL, found at the ports at D = 3
and D = 2, against a far end that keeps the rules and between two blocks joined
PCS to PCS. Four of them lost data or stopped the link. The mends are in ``rtl/``,
which now also holds release 1.2's change, and the layout is a new run of the
flow from it, with the spare cells placed on the routed layout as before. Each
mend has a testbench case that fails on release 1.3's RTL and passes now.

The faults and their mends
==========================

1. *A rebuild that ended as a restart or NAK took effect still acted.* The checker
   registers the abandon, so the repair engine saw it a cycle late, and a result of
   the restart's or NAK's own cycle still set its slot good, raised a NAK naming the
   old R or counted. A restarted stream then got the old payload in a flagged
   codeword's slot, or the link stopped with STATUS 0xa. The engine now drops a
   result reported next to the abandon or in the restart's own cycle, so no
   consumer sees it. Case: restart_rebuild, at the end of far_reset, which sweeps
   the restart over eight cycles around the rebuild's end with good and with
   failed rebuilds.
2. *A failed rebuild's NAK could end its own wait.* The claim and the verdict
   compared an arrival with X before a NAK in flight loaded the new X, so a good
   arrival whose sequence equalled the old X (its power-up value, or the X of an
   earlier wait after the sequence wrapped) ended the new wait. Every replayed copy
   of X was then a duplicate. Both now compare a cycle ahead of their use and take
   the X of a NAK in that cycle. Case: nak_in_flight (end of far_reset), which
   reaches the stale X after a wrap and moves the in-flight arrival over 15 cycles.
3. *A short REPLAY_TIMEOUT stuck the link.* The timer restarted a replay before it
   reached the parity that the receiver waited for, again and again. The timer now
   asks for no new replay until its last one has started and sent a parity, so
   every value of REPLAY_TIMEOUT can be used, 0 included. Case: short_timer (link
   testbench), at 0, 45, 80, 120 and 160, and REPLAYS against the replays seen.
4. *The first control codeword after a restart handshake carried the old
   acknowledge.* The handshake bits changed four cycles before the ack field, and
   a peer takes the ack of every control codeword with restart_req = 0. Control
   codewords now carry the restart sequence until the field has settled. Case:
   handshake_ack (link testbench), three handshakes, one across the sequence wrap.
5. *A replay went on after the peer announced a restart.* The framer cleared its
   replay state only in reset. It now drops a requested, armed or running replay
   while the link is down, and the replay of step 3 still follows restart_req = 0.
   Case: restart_replay (link testbench), the three cases of the report.
6. *With both enables 0 the peer's control codewords were lost.* The retry
   controller's clock gate was closed when the checker's one-cycle outputs came.
   The checker now wakes the gate a cycle ahead, and the gate stays open while a
   rule 4 condition holds. Case: enables_off (end of far_reset), CONTROL 0 and 4
   and an hclk reset alone.
7. *A MAC codeword went ahead of a requested control codeword.* A control codeword
   held back during a replay skip did not hold the lower choices. It does now.
   Case: control_first (end of far_nak).
8. *The receiver delivered the peer's stream while peer-restarting.* Its link state
   left that state out. A numbered arrival that ends while the peer is restarting
   is now dropped at its last beat, so data right behind the peer's restart_req = 0
   is still taken and a normal restart costs no NAK. Case: peer_restarting (end of
   far_reset), with the restart_req = 0 control codeword flagged and a restart with
   data back to back.
9. *A codeword in the first cycle after a port reset was dropped and NAKed.* The
   enable synchronizer took the port reset. It no longer does. Case: reset_enable
   (end of port_reset), and port_reset now reads NAKS_SENT and IRQ_STATUS after its
   short pulses. The testbench's one-NAK-for-each-loss check no longer counts a
   port reset as a loss.
10. *A second AHB-Lite write could change a setting word while clk_port captured
    it.* The settings now cross from a staged copy that hclk loads only while no
    capture is in flight, with a toggle request and a synchronized acknowledge.
    Every setting reaches clk_port within 17 ns of the last write. Case: the
    register block's unit testbench (``make bench-regs``), which checks at every
    capture that the staged words have not moved since the request.

``make before-mends`` runs the nine testbench runs and the unit testbench on
release 1.3's RTL (``rtl/`` at 9d91a69), and all ten fail, each on its own fault::

  reset_enable: BENCH FAIL cycle 3499: NAKS_SENT reads 1 after the port_rst_n pulse with seq 123 in cycle 1 after it, expected 0: receive was never disabled and nothing was lost
  restart_rebuild: BENCH FAIL cycle 5229: mac_rx seq 3125 carries CRC 120a206d, expected 5af3c560
  nak_in_flight: BENCH FAIL cycle 7615: not drained after 4000 cycles: 0 codewords from the MAC and 32 from the far end not delivered
  peer_restarting: BENCH FAIL cycle 1225: 17 data codewords of the far end's new stream from 3537 delivered while the block was peer-restarting (far end's restart_req = 0 erased, next one on pcs_rx in cycle 1225)
  enables_off: BENCH FAIL cycle 2440: CONTROL 0: no answer to the far end's restart on pcs_tx by cycle 2435, 16 cycles after the announcement's last beat in cycle 2419 (0 cycles busy)
  control_first: BENCH FAIL cycle 2092: MAC codeword seq 75 (set index 21) on pcs_tx ahead of the requested control codeword: the ack 75 and restart_ack = 1 arrived with last beat in cycle 2062
  short_timer: BENCH FAIL cycle 6878: REPLAY_TIMEOUT 0: 71 codewords of end 0 and 71 of end 1 not taken from the MACs in 6000 cycles
  handshake_ack: BENCH FAIL cycle 268: end 0: control codeword in cycle 259 with restart_req 0, restart_ack 1 carries ack 0, expected the other end's base 7317
  restart_replay: BENCH FAIL cycle 1610: end 0: numbered seq 66 started on pcs_tx in cycle 1601, after its restart_ack = 1 in cycle 1586 and before the other end's restart_req = 0
  bench-regs: BENCH FAIL 67.574 ns: clk_port captures the settings while their hclk words move: flip at 65.000 ns, words changed at 67.000 ns, capture edge at 67.574 ns
  before-mends: 0 of 10 runs passed on release 1.3

The bench holds twelve runs, the most that sign-off takes, so the new cases run at
the ends of port_reset, far_nak and far_reset, and each also runs alone. The link
testbench's runs count for coverage and mutants only, so ``make link-bench`` judges
them in CI.

The first form of mend 1 masked the results with the registered abandon alone. Its
case then failed at one point of the sweep: a failed rebuild whose result came in
the restart's own cycle counted in REPAIR_FAILS without a NAK. The engine now also
drops a result of that cycle.

The layout
==========

``make signoff`` builds the flow's layout from ``rtl/`` and places the spare cells
on it with the same stage and plan as release 1.3 (``flow/spares.tcl``). The stage
no longer swaps ``wait_lapped``, which synthesis and the scan swap now make a scan
flop like any other. The spare stage reported::

  spares: 373 clock leaves with flops
  spares: chains of 789 789 788 788 788 721 795 795 795 795 795 795 795 794 794 794 flops
  spares: cells added 841 removed 0 resized 0 moved 0, nets rerouted 609, nets touched 345

The spare level's ``[frozen]`` table now starts from the flow's routed DEF, and
its except list is written by ``flow/spares_except.py`` from the stage's scan
links (58 registers). Without ``wait_lapped``'s swap, the goals are 899 cells
added, none removed or moved, 174 resized and 1,392 nets rerouted.

The first run of the new RTL failed sign-off's electrical check on 13 scan enable
pins behind an INVx1 (0.325 ns against 0.32 ns at SS, and 0.341 ns on the spare
layout, where a spare flop joined the net). The placement stage sizes the scan
enable tree's buffers and inverters to x4 and marks them dont_touch, but that mark
does not reach the database, and the repairs of the tree and global-route stages,
which time the shift mode, had put 36 smaller cells into the tree. The rule now
runs again at the end of the global-route repair (``flow/test_trees.tcl``), and
both levels then passed electrical and slack.

Sign-off
========

The record was written by our own run with ``--record`` on a clean checkout of
d8c6759, limited to the groups whose figures it holds (bench, size, placement,
routing, power, slack, constrained and exceptions, all passed). A run with both
``--release`` and ``--record`` is refused. ``make signoff SIGNOFF_ARGS=--release``
on a clean checkout of b6bdc4d then built both layouts, which were identical to
our working build, and signed off the two levels side by side in 73 minutes::

  SIGNOFF PASS balonne_llr-spares: 32 passed; not applicable: antenna, levels
  SIGNOFF FAIL balonne_llr (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
          fail gate_shut_in_reset: the command exited with 0 and did not print 'reset check: FAIL: control outputs unknown after reset'

Every own check passed at both levels: scan shift on 16 chains, the four-state
reset check, the clock check at SS and FF, the cell check, congestion, the spare
check and the views::

  clock check: pass at SS and FF
  insertion SS: mean 302.0 ps over 12146 sinks
  skew SS: 58.7 ps (at most 80)
  congested GCell edges: 79 in all, 0 over the macro rows
  spare check: pass
  views timing SS: largest difference 1.21 ps (mac_rx_data[196] hold), tolerance 2.00 ps

The failed fault shut group bank 0's clock gate in reset. The gate's enable register is unknown at the first edge, the simulator clocks the
region on that unknown edge, and every register there takes its reset. Since
release 1.2 gave ``mac_rx_start`` a reset, no control output stays unknown, so the
check passes on that damage. The fault was replaced by ``mac_rx_start`` without
its reset (bb703cb), which the check fails, and the miss is listed in the README.
``make signoff-release SIGNOFF_ARGS=--release`` on a clean checkout of bb703cb,
on 4 cores, then signed off the flow's level in 76 minutes, with the record
compared and every own check passed::

  PASS  faults       6 of 6 items passed, 75 s
  PASS  record       18 of 18 items passed, 0 s
  SIGNOFF PASS balonne_llr: 30 passed; not applicable: frozen, antenna, rebuilt, levels

==============================  ==============  ==============
Figure                          Release 1.3     Release 1.4
==============================  ==============  ==============
Setup at SS, spare layout       +100.9 ps       +97.2 ps
Hold at FF, spare layout        +6.9 ps         +5.7 ps
Setup in shift at SS            +2.29 ns        +2.40 ns
Synthesis cells                 57,958          58,518
Routed cells with spares        72,996          74,250
Cell area                       11,040 um2      11,145 um2
Utilization, routed             57.2%           57.8%
Static drop, VDD and VSS        1.95% / 1.80%   1.94% / 2.07%
Power at TT                     126.7 mW        127.3 mW
clk_port insertion at SS        297.4-339.3 ps  287.2-345.9 ps
Mean insertion at SS            320.9 ps        302.0 ps
Skew at SS                      42.0 ps         58.7 ps
Trunk spread at SS              8.4 ps          11.1 ps
Scan chains                     785-794         724-800
Congested edges, none on rows   116             79
Hold buffers                    6,651           6,719
Spares: nets rerouted           826             735 (stage 609)
View check, worst               1.49 ps         1.21 ps
==============================  ==============  ==============

The block's tree now arrives about 19 ps earlier on average, so the port
registers sit about 30 ps ahead of the neighbours' 310 ps trees, and the smallest
port margin against a neighbour is +14.6 ps (timing note). Why the new run's tree
came out earlier was not traced. Not run on release 1.4: the stress run at more
than 100 seeds a line rate (100 seeds at each of two rates passed), and any run
at D = 2.
