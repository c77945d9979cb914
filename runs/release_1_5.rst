======================================================
Release 1.5: replay timer, scheduler and restart mends
======================================================

Release 1.5 mends three faults of release 1.4's RTL, found at the ports at D = 3
and D = 2 against a far end that keeps the rules. The first and the third stopped
the link. The mends are in ``rtl/llr_retry_ctrl.v`` and ``rtl/llr_tx_framer.v``,
and the layout is a new run of the flow from them, with the spare cells placed on
the routed layout as before. Each mend has a testbench case that fails on release
1.4's RTL and passes now.

The faults and their mends
==========================

1. *A timer replay that an acknowledge made void before it started held the
   replay timer for good.* The timer marks a replay that it has asked for and asks
   for no other until that replay has started. An acknowledge taken between the
   request and the start can leave the replay point below B, the framer then drops
   the replay, and no start ever cleared the mark, so a lost replayed X or a lost
   last parity was never recovered. The mark is now also cleared when the
   acknowledge point moves, and the timer asks again REPLAY_TIMEOUT cycles after
   the move. Case: timer_ack (end of far_nak), which places one acknowledge of
   S + 27 at 29 points from 14 cycles before the timer's expiry to 14 after it. On
   release 1.4's RTL the point at -8 got no replay at all. Every llr_tb run now
   also checks that a replay starts within REPLAY_TIMEOUT plus 94 cycles of the
   last acknowledge move, replay start or first parity while data is
   unacknowledged.
2. *A requested control codeword waited behind a MAC codeword.* After a control
   codeword, control dropped below every numbered choice, the MAC codeword
   included, until a numbered codeword went or the MAC let an offer pass. A second
   control codeword now waits only while a replayed codeword, a parity or a filler
   waits, until a numbered codeword goes, as the specification's scheduler says.
   The late control pick that served the old rule could no longer be reached and
   was removed. A control codeword also no longer waits for the acknowledge
   point's place once a skip has ended the replay, so it goes at the boundary at
   which release 1.4 took the MAC codeword. Cases: control_second (end of far_nak),
   the input of the report, where the control codeword must be decided 11 cycles
   after the rule 4 codeword and before MAC codeword 75, and control_hold (end of
   far_nak), bursts of requests across a timer replay and among the fillers that
   close a set, which must leave at most one control codeword between numbered
   codewords. Every llr_tb run now checks that no new MAC codeword goes at a
   boundary that admits control while a control codeword is owed.
3. *A block reset twice within one restart handshake took the peer's answer to
   its first announcement.* The retry controller took restart_ack = 1 from any
   control codeword while restarting. It now takes it only after a control
   codeword with restart_req = 1 has started on ``pcs_tx`` since its reset
   (specification, section "Restart", step 2), and the far-end model keeps the
   same rule. Case: double_reset (link testbench), where end 0 is reset again with
   a new FIRST_SET right after its first announcement, with ``pcs_tx_ready`` low
   as the second reset ends. On release 1.4's RTL end 0 took end 1's answer to
   the first announcement, and end 1 delivered nothing of the new stream.

``make before-mends`` runs the four cases on release 1.4's RTL (``rtl/`` at
bb703cb), each past its first failure, and all four fail::

  timer_ack: BENCH FAIL cycle 199: MAC codeword seq 0 started on pcs_tx in cycle 198, decided after set index 26, which admits control, 12 cycles after the last beat of a control codeword with restart_req 0 and re
  timer_ack: BENCH FAIL cycle 14330: no replay on pcs_tx by cycle 14329 with data unacknowledged (acknowledge 432, next sequence 459): REPLAY_TIMEOUT 700 since cycle 13534, plus 94 and 0 cycles not ready
  timer_ack: BENCH FAIL cycle 14349: acknowledge 432 with last beat -8 cycles from the timer's expiry (cycle 13534): no replay of seq 432 to 436 on pcs_tx by cycle 14258, REPLAY_TIMEOUT 700 plus 24
  timer_ack: BENCH FAIL timer_ack: 3 errors
  control_second: BENCH FAIL cycle 199: MAC codeword seq 0 started on pcs_tx in cycle 198, decided after set index 26, which admits control, 12 cycles after the last beat of a control codeword with restart_req 0 and re
  control_second: BENCH FAIL cycle 2053: MAC codeword seq 75 started on pcs_tx in cycle 2052, decided after set index 20, which admits control, 14 cycles after the last beat of a control codeword with restart_req 0 and
  control_second: BENCH FAIL cycle 2062: MAC codeword seq 75 (set index 21) on pcs_tx ahead of the requested control codeword: the rule 4 control codeword was decided in cycle 2034 after set index 18, the far end's ack
  control_second: BENCH FAIL control_second: 3 errors
  control_hold: BENCH FAIL cycle 199: MAC codeword seq 0 started on pcs_tx in cycle 198, decided after set index 26, which admits control, 12 cycles after the last beat of a control codeword with restart_req 0 and re
  control_hold: BENCH FAIL control_hold: 1 errors
  double_reset: BENCH FAIL cycle 1213: end 0's first control codeword after its second reset carries restart_req 0 and base 4752, expected an announcement of base 4752: it took end 1's restart_ack = 1 of cycle 1174, 
  double_reset: BENCH FAIL cycle 4194: end 1 delivered no codeword seq 4752 of end 0's stream from its first sequence within 3000 cycles of end 0's pcs_tx_ready coming back
  double_reset: BENCH FAIL cycle 8204: not drained after 4000 cycles: 0 and 0 codewords not taken, 45 and 0 not delivered
  double_reset: BENCH FAIL double_reset: 3 errors
  before-mends: 0 of 4 runs passed on release 1.4

On release 1.4's RTL the control-owed check fails every run at its first link-up,
where a MAC codeword goes 12 cycles after the far end's restart_ack = 1. The
cases' own checks follow it. control_hold fails there on that check alone.

The bench holds twelve runs, the most that sign-off takes, so the new llr_tb
cases run at the end of far_nak (now about 68,500 cycles) and each also runs
alone. double_reset joins the link runs, which ``make link-bench`` judges in CI.
The first form of mend 2 sent the control codeword a cycle after the boundary at
which release 1.4 took the MAC codeword, because a control codeword waited for the
acknowledge point's place after the skip that ended the replay. It now waits for
that place only while replayed codewords remain. A hand mutant that drops the
parity term from the hold passes every run, because a parity waits only after the
last data index, where control is not admitted while the link is up.

The message model now keeps step 2 at both ends, and its new run messages_twice
resets A twice within one handshake. With release 1.4's rule it stops on an
acknowledge of a sequence never sent (``make model-answer``). With the new rule it
stops there too: an answer that the peer sent before the second announcement
reached it can come after that announcement has gone, and if that announcement
is lost on the line the peer keeps the first base (protocol models, section "Two
resets within one handshake"). The run stays in as a failing check.

``make stress STRESS_SEEDS=100`` passed 200 of 200 runs on the final RTL.

The layout
==========

``make signoff`` builds the flow's layout from ``rtl/`` and places the spare cells
on it with the same stage and plan as release 1.4. The first layout, from the
RTL before the scheduler's second change, passed every check of sign-off at the
flow's level and every own check (setup +83.0 ps, hold +6.4 ps, insertion 297.9 to
347.4 ps). The layout of the final RTL missed the clock window of the own clock
check. With the tree settings of release 1.4, replay bank 1's tree came out
five levels deep, with its registers 171 to 175 ps below the gate against 120 to
126 ps before, and its mean estimated latency was 361 ps against 288 to 331 ps for
the other trees. Tree matching pads every tree to within 10 ps of the latest, so
28 delay buffers went in below the gates, and 1,713 of 12,148 sinks lay past
350 ps at SS once routed (mean 342.8 ps, most 368.1 ps). Twelve settings of the
tree builder were tried on that placement and judged by the estimated tree means
(``flow/cts.tcl`` up to the trunk delay, about a minute each):

========================== ================== ============= ====== ===== ========
Settings                   Tree means (ps)    Replay bank 1 Levels Pads  Mean
========================== ================== ============= ====== ===== ========
50 um, x12 (release 1.4)   287.7 to 361.0     361.0         5      28    357.8
60 um                      287.9 to 363.1     363.1         5      29    358.8
70 um                      278.6 to 352.9     352.9         4      26    350.8
size 80                    288.1 to 343.8     343.8         4      23    341.8
size 48                    281.2 to 337.3     323.1         5      17    332.2
size 32                    281.2 to 345.9     345.9         4      20    343.9
x16                        282.3 to 336.4     313.6         4      18    333.1
x16, size 48               282.4 to 366.8     366.8         5      31    362.0
x16, size 80               282.5 to 360.6     360.6         4      27    359.8
x16, size 32               282.4 to 339.2     326.7         4      18    335.7
size 48, 70 um             282.5 to 339.7     333.7         4      18    333.7
x16, 70 um                 288.1 to 320.7     312.8         4      10    329.6
========================== ================== ============= ====== ===== ========

The settings are the cluster diameter (50 um unless named), the cluster size (64
unless named) and the largest buffer (x12 unless x16). Pads are the delay buffers
that tree matching put below the gates, and the mean is the clk_port registers'
estimated latency after the trunk delay, in ps.

BUFx16f in the buffer list with 70 um clusters gave four levels in replay bank 1
and the narrowest spread. With the old aim of 325 ps the trunk took one delay
buffer, and 11 replay hold registers at the north edge came 0.4 ps past the
window (routed mean 316.8 ps). The aim is now 318 ps, which leaves the trunk
without a delay buffer, and the routed sinks lie at 284.9 to 337.4 ps (mean
303.8 ps, skew 52.5 ps).

Sign-off
========

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of e58214a built both
layouts, which were identical to our working build, and signed off the two levels
side by side in 86 minutes, layouts included. The record was compared against
release 1.4's rows and was within its bounds at both levels; it was not renewed::

  SIGNOFF PASS balonne_llr-spares: 32 passed; not applicable: antenna, levels
  SIGNOFF FAIL balonne_llr (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, rebuilt, levels
          error routing_layers_m4: the command fails without the fault: make[3]: *** [flow/checks.mk:139: check-congestion] Error 1

Every own check of the spare level passed (scan shift, reset, clock, cells, spares,
views). At the flow's level the congestion check failed on the placed database::

  insertion SS: mean 303.8 ps over 12148 sinks
  skew SS: 52.5 ps (at most 80)
  spare check: pass
  views timing SS: largest difference 0.72 ps (mac_rx_data[217] hold), tolerance 2.00 ps
  congested GCell edges: 1595 in all, 2 over the macro rows
  worst overflow over the macro rows: 3
  congestion check: FAIL: overflow 3 over the macro rows

The overflow lies on horizontal edges at x = 126 to 131 um, just above the south
macro row's top edge (86.2 um) and up to y = 107 um, over the channel between the
group buffer banks where the trunk climbs to the hub. The first layout of the
mended RTL had 527 congested edges and none over the rows, and release 1.4 had
79, so the placement of the final RTL crowds that channel more. The routed layout
has no edge short of tracks and no DRC error, and the spare layout built on it
passed, but the flow's level stays unsigned until the placement is mended. That
was not done in this release: a new layout and a new sign-off of both levels take
about 90 minutes.

==============================  ==============  ==============
Figure                          Release 1.4     Release 1.5
==============================  ==============  ==============
Setup at SS, spare layout       +97.2 ps        +84.5 ps
Hold at FF, spare layout        +5.7 ps         +7.3 ps
Setup in shift at SS            +2.40 ns        +2.34 ns
Synthesis cells                 58,518          58,584
Routed cells with spares        74,250          73,593
Cell area                       11,145 um2      11,113 um2
Static drop, VDD and VSS        1.94% / 2.07%   1.69% / 1.70%
Power at TT                     127.3 mW        127.8 mW
clk_port insertion at SS        287.2-345.9 ps  284.9-337.4 ps
Mean insertion at SS            302.0 ps        303.8 ps
Skew at SS                      58.7 ps         52.5 ps
Trunk spread at SS              11.1 ps         10.4 ps
SLVT share                      1.1%            1.8%
Scan chains                     724-800         789-798
Congested edges at placement    79, none on     1,595, 2 on
                                rows            rows (overflow 3)
Hold buffers                    6,719           6,160
Spares: nets rerouted           735             736
View check, worst               1.21 ps         0.72 ps
==============================  ==============  ==============
