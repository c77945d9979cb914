==============================================
Fifth pass: peer faults, the repair engine fix
==============================================

The fifth pass took release 1.0 (36047bd) through three RTL fixes, two flow fixes
that sign-off and the project's own checks asked for on the way, and a new
release run. Each layout below was built from a clean build folder on 8 threads.
Slack figures are sign-off's, with its extracted parasitics, from partial runs
(crossings, slack, electrical) unless a line says otherwise.

RTL fixes
=========

The testbench run peer_faults held the protocol models' findings 17 and 18 as
listed misses on 36047bd. Both were faults of the receive side, although only a
far end that breaks a rule reaches them. A NAK set the claim pointer back to
X - 1 while an accepted copy of X waited for its verdict, so a second copy right
behind it was written into slot X after the first copy's verdict, and R advanced
on the good bit of a slot that F still held. In 1609af4 a NAK keeps a claim whose
verdict is still to come, and R waits on the slot that F holds. Both cases now
pass, and far_end ends with them, so sign-off runs them.

A review of that change with a randomized stress probe of the testbench found a
third fault, older than the others, that a peer keeping the rules does reach. A NAK
cleared the repair engine's request and active flags but not each bank's
returned, written and fed state. A bank whose beat was written and fed at the NAK
went on with the abandoned rebuild, wrote into its old slot after the slot had been
reused, and fed the next rebuild's CRC. The probe became the testbench's stress run
(``make stress``), whose results on the engine before and after the fix are::

  engine of 1609af4, 200 seeds at two rates:  stress: 55 of 400 runs failed
      49 not drained after 60000 cycles (the engine busy for good)
       6 mac_rx carries a codeword with the wrong CRC
  engine of 849354c, 100 seeds at two rates:  stress: 0 of 200 runs failed

849354c clears the banks' state with the rest of the engine, and far_end gained a
case that abandons a rebuild as its first write is granted. The same review found
that with a peer that breaks the admission rule a NAK raised while R waits on F's
slot names an X outside the window, and the receiver then waits until a restart.
That case stays in peer_faults as a listed miss. The stress run also showed two
false alarms of the testbench's latency check (a codeword taken off the line was
not counted as a loss, and copies of codewords that came before the bench found its
first sequence were timed as first arrivals), which d01d12b corrected.

After each fix the function checks passed: bench 16 of 16, coverage 99.6% of
lines and 99.4% of branches, mutants 28 of 30 with the same two framer survivors,
and equivalence of the placed netlist.

Crossings on the layout of 1609af4
==================================

The first record run, on the layout of 1609af4, failed sign-off's crossings check::

  FAIL  crossings    6 of 7 items passed, 195 s
        fail synchroniser/u_ahb_regs.ack: u_ahb_regs.settings_toggle to u_ahb_regs.u_sync_settings.stage1:
        stage 1 of 2 (u_ahb_regs.u_sync_settings.stage1) must feed one flip-flop of its own clock and
        nothing else, and feeds scan_lockup_3_1, u_ahb_regs.u_sync_settings.q

Chain 3 left the port root's tree right after the first stage of the settings
synchronizer, so its lockup latch hung on that stage. A scan input is held by
case analysis in the functional mode, but a lockup latch takes its data without a
select. The stitcher already kept a chain from ending on a flop that takes a
crossing. In e75225f it also keeps a chain from leaving a tree on one, by swapping
that flop with the nearest earlier flop of the same tree. On the new layout chain
3's latch hangs on the synchronizer's second stage, and the crossings check passes.

Congestion on the layout of 849354c
===================================

The project's congestion check failed on the placed database of 849354c::

  congested GCell edges: 722 in all, 1 over the macro rows
  worst overflow over the macro rows: 3
  congestion check: FAIL: overflow 3 over the macro rows

The congestion lay on M2 in a column about 20 um wide, above the east half of
group bank 0's low macro, over the whole height of the band between the rows, and
its worst edge touched the north edge of the south row. MAC receive port nets
were among the nets there. The delivery guide held only the gates that drive the pins,
and the timing-driven placement drew the 512 MAC receive output registers towards
the group buffer's read data, with 367 of them more than 75 um from the west edge
and the farthest at 150 um. On the layout of e75225f, with 300 such registers,
the same check had found 60 congested edges. The placer's routability mode changed
nothing. In f1544e6 the registers join the delivery guide, and the port guides are
applied once more after the timing-driven placement. The registers then lie
within 94 um of the west edge, and the check finds 116 congested edges and none
over the rows.

Layouts
=======

=======  ==========================================================  =======  =====  ==============
Commit   Change                                                      Setup    Hold   Congestion
=======  ==========================================================  =======  =====  ==============
9b20a3e  release 1.0                                                 +94.3    +6.6   122, 0 on rows
1609af4  claim kept across a NAK, R waits on F's slot                +115.9   +3.1   not run
e75225f  no lockup latch behind a crossing                           +102.0   +7.5   60, 0 on rows
849354c  repair engine banks cleared at a NAK                        +96.1    +7.2   722, 1 on rows
f1544e6  MAC receive output registers in the delivery guide          +101.1   +7.5   116, 0 on rows
=======  ==========================================================  =======  =====  ==============

Setup at SS and hold at FF in ps, and the congestion check's congested GCell
edges on the placed database, in all and over the macro rows.

Record
======

``signoff run --record`` with the checks that give the record's figures (bench,
size, placement, routing, power, slack, exceptions, constrained, sdc) renewed
``runs/signoff.csv`` on the layout of f1544e6 in 21 minutes, and ac4a5be commits
it.

Release run
===========

``make signoff SIGNOFF_ARGS=--release`` on a clean checkout of ac4a5be ended
SIGNOFF PASS with 31 checks passed, the record compared, and every own check
passing (``runs/release_1_1.rst``). The cell check broke the 6,651 hold buffers
down as on release 1.0 (6,975)::

  hold buffers by path                              func  shift  total
  hold buffers by path   scan hop between regions      0      0      0
  hold buffers by path   scan hop inside a region      0    272    272
  hold buffers by path   data between regions       1082     30   1112
  hold buffers by path   data inside a region         32      0     32
  hold buffers by path   macro input                 886      0    886
  hold buffers by path   port                       4333     16   4349

Against release 1.0, fewer buffers stand at the macro inputs (886 against 1,255)
and more on data between regions (1,112 against 489). We have not traced that
shift to a cause. The port class is as before, the minimum input delay of 0
against a clock of about 300 ps with 5% derate on both sides.

Worst setup paths
=================

``make worst-paths`` on the layout of f1544e6 classes all 20 worst clk_port setup
paths at SS as logic. Seven run from the repair engine's beat counter into its
CRC terms, 15 to 17 levels with 26 to 53 ps of wire over 62 to 150 um. The rest
are the checker's 13-bit sequence compares, the framer's acknowledge point and the
repair engine's row counters, with 2 to 5 ps of wire::

  rank slack_ps class  levels cell_ps wire_ps span_um  start -> end
  1     +101.1 logic       17   637.6    51.3   149.9  u_repair_engine.crc_beat[0] -> u_repair_engine.u_crc.term[22]
  2     +101.6 logic       17   628.7     3.2    14.2  u_rx_checker.hold_seq[0] -> u_rx_checker.prep_after_good[10]
  8     +105.6 logic       21   658.0     3.9    20.4  u_group_buffer.resolve_seq[1] -> u_rx_checker.judge_passed
  12    +109.0 logic       24   651.8     3.4    16.0  u_tx_framer.next_seq[0] -> u_tx_framer.tx_ack_point[7]

None crosses a macro row, starts at a macro or ends at a clock gate enable or a
port. As on 9b20a3e, the depth of the sequence arithmetic and of the rebuilt
codeword's CRC limits the margin. The targets, uncertainty and derates are as
specified, and no path was changed for margin.

Not run
=======

``make model`` was not run again, since neither protocol model changed. The views
have still not been read by a parent design.
