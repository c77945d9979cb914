===================================================
Third pass: the free pointer, the grid and sign-off
===================================================

The third pass repeated the complete sign-off after the scan_en fix of the second
pass, then after an RTL fix that a comparison of the reference model with the RTL
brought up, then after each of two flow fixes that those runs called for (a wider
M5 grid for the static drop, and a buffer of its own for each scan output), and
after a framer fix that a new testbench case called for, and last after a stronger
scan enable tree. Every run was ``make signoff SIGNOFF_ARGS=--record`` on a clean
checkout, with 4 sign-off jobs and the flow on 8 threads. The runs on 63b837c and
8f5ee12 are SIGNOFF PASS.

Run on 8c70319
==============

This checkout holds the scan_en fix of 0e1c8cb and the RTL of the freeze. The flow
took about 6 minutes and the sign-off 87 minutes. The verdict was SIGNOFF PASS: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The project's own checks all passed on the same layout.

======  ======  =======  =======
Mode    Corner  Setup    Hold
======  ======  =======  =======
func    SS      +0.062   +0.024
func    TT      +0.280   +0.015
func    FF      +0.330   +0.009
======  ======  =======  =======

Slack in ns, extracted parasitics. The clock check gave 279.9 to 316.1 ps at
every sink, as on the partial run of 0e1c8cb.

Free pointer after a NAK
========================

The reference model and the RTL disagreed on the free pointer F after a NAK, and
reading the checker showed why. At a NAK the checker moves its judging pointer
back to the first parity of R's set, so the free limit drops to that set's start.
When every parity of R's set had already been judged, F stood at R, above the new
limit. The group buffer freed whenever F differed from its limit, so once the
replayed X arrived F ran on past R, one slot a cycle, and cleared the good bits of
held codewords that were not yet delivered. The next replayed copies then fell
behind F, an overflow NAK followed with X at R, and every later copy of X was
refused as outside the window. The receive side stayed stuck until a port reset.

A new case of ``+test=far_nak`` raises a NAK while R drains a rebuilt set, once by
a codeword taken off the line and once by receive turned off and on. On the old
RTL it fails::

  BENCH FAIL cycle 12371: NAK count increment 2 of this case with X = 2825, 1 expected

The fix lets F move only while its limit is ahead of it (commit fcfa13a), and
all twelve runs pass. The specification now says where F stands after a NAK, and
the reference model follows it. The same comparison settled three smaller rules
in the specification and the model: an arrival after g outside F to F + 50 is an
overflow, an overflow wins over a sequence error, and a parity that counting
reaches outside the window is an overflow.

Writing the case also showed a cost that the specification's rules give: after the
wait, R has passed the held codewords, the sender moves its replay forward to the
new acknowledge, and the receiver raises a second, sequence-error NAK. Delivery
stays complete and in order. It is listed in the README and the specification and
is not fixed.

Run on 73df7a9
==============

The complete sign-off on the RTL with the free-pointer fix (commit 73df7a9, the
same RTL as 2b40575) ended SIGNOFF FAIL with 27 checks passed and one failed: ir,
static drop 3.23% (22.6 mV) on VDD and 3.18% (22.2 mV) on VSS against 3%, both at
the same spot (148.0, 78.0 um). The flow took about 3 minutes and the sign-off
about 50. Every other check passed, and so did the project's own checks on the same
layout.

======  ======  =======  =======
Mode    Corner  Setup    Hold
======  ======  =======  =======
func    SS      +0.043   +0.022
func    TT      +0.238   +0.013
func    FF      +0.291   +0.007
======  ======  =======  =======

Slack in ns, extracted parasitics; the shift mode had more in hand at every corner.
The clock check gave 284.7 to 314.8 ps at every sink, skew 30.1 ps, trunk spread at
the gates 8.5 ps and a gated share of 99.7%.

The RTL fix changed the synthesized cell area, and the outline, which the floorplan
computes from it at 53%, grew by one site: 280.584 by 215.730 um (60,530.4 um2)
against 280.530 by 215.730 um at the freeze.

Static drop and the M5 straps
=============================

The worst spot lies in the 20 um channel between group bank 0 low and group bank 1
high, where the receive checker's data registers sit; the channel and the middle
band around it carry up to 5.6 uW per um2, the most on the die. The drop there had
been 2.83% on the second pass, and the placement of the fixed RTL moved it over the
limit.

The drop was split by analysing the routed layout again with the same supply points
(the M9 straps) and each layer's resistance made ideal in turn, at a flat activity
of 0.25 and typical Liberty, which reads 15.0 mV where sign-off read 22.6:

========================================  ===========
Layers made ideal                         Worst drop
========================================  ===========
none                                      15.0 mV
M1, M2 and V1 (the rails)                 11.8 mV
M6, M7 and V5 to V7 (the M5-M8 stacks)    12.1 mV
M8, M9 and V8                             14.5 mV
M3, M4 and V2 to V4                       14.0 mV
M5                                        6.1 mV
========================================  ===========

Most of the drop lies on the M5 straps, which carry each column's current for up
to 10 um from the nearest M8 strap. The same layout with its grid rebuilt read
8.9 mV with M5 straps of 0.216 um instead of 0.12, 7.5 mV with M5 every 2.7 um and
7.6 mV with M8 every 10.1 um. The last two double the via stacks through M3 and M4
or through M6 and M7, and M8 at 10.8 um had doubled detailed routing time on the
first pass, so the grid now has 0.216 um M5 straps (commit d5a57c1). The flow with
them kept setup at +48.6 ps and hold at +7.2 ps at the routed estimate, with no
router DRC, and the same analysis of its routed layout read 8.9 mV.

Run on d5a57c1, stopped
=======================

The complete sign-off of d5a57c1 from a clean checkout passed ir at 1.81% (12.7 mV)
on VDD and 1.99% (13.9 mV) on VSS, and slack, corners, power, routing, coverage,
bench and gatesim with it, but failed electrical on one item: scan_out[0] met logic
with no buffer between. It was stopped before drc, mutants and rtl had run, once
the cause was known.

The scan stitch wired each chain's last flop straight to its scan_out port and
removed the port's buffer. Where that flop's QN also drives logic, the port met
the logic on one net, and only a slew repair had put a buffer between them on the
earlier layouts; on this one the repair did not. The stitch now drives the port's
own buffer, which the port buffering placed beside the pin, and removes the
constant that the RTL tied to the port (commit 63b837c). The routed flow with it
kept setup at +53.5 ps and hold at +6.8 ps at the routed estimate.

Run on 63b837c
==============

The complete sign-off of 63b837c from a clean checkout ended **SIGNOFF PASS**: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The flow took about 3 minutes and the sign-off about 50. The project's own
checks passed on the same layout, and ``make signoff`` ended with status 0.

======  ======  =======  =======
Mode    Corner  Setup    Hold
======  ======  =======  =======
func    SS      +0.046   +0.025
func    TT      +0.241   +0.014
func    FF      +0.298   +0.006
shift   SS      +2.347   +0.025
shift   FF      +2.419   +0.006
======  ======  =======  =======

Slack in ns, extracted parasitics. Excerpts of the other checks:

* ir: 1.86% (13.0 mV) on VDD and 1.97% (13.8 mV) on VSS, against 3%.
* power: 127.3 mW at TT on the workload's activity, 67.8 of it in the macros,
  8.2 in the clock network and 1.1 in leakage.
* coverage: lines 99.5%, branches 99.2%; mutants 93.3% killed (28 of 30), control
  mutants 100%. The two survivors are the framer's ``locate_index`` and
  ``ack_ahead_pending``, as before.
* drc: no judged violation on the 128 windows that the deck drew of 638. The
  74,889 markers that it does not judge, in rules that stock blocks break too,
  shifted with the wider straps: V2.M3.AUX.2 rose from 6,997 to 27,877 and V6.M7.AUX.2
  from none to 1,128, and V4.M5.AUX.2 fell from 15,330 to 1,288.
* router violations 0; 75,846 placed cells; cell area 11,120 um2; utilization 57.7%.

The own checks on the same layout:

* scan shift through all 16 chains (15 of 798 or fewer flops and the hclk chain of
  500): pass;
* four-state reset: no control output unknown from cycle 6 to 599: pass;
* clock: insertion 276.9 to 326.5 ps at every clk_port sink, skew 49.6 ps, trunk
  spread at the gates 8.9 ps, gated share 99.7% (11,933 of 11,964 flops): pass;
* cells: SLVT 1,023 cells, 1.3%; utilization 57.3%; 9,697 hold buffers, 761 of
  them in the fan-in of the 2,128 macro inputs and 386 right at the pins;
* congestion: 26 congested GCell edges, none over the macro rows.

Restart replay inside the span
==============================

Four findings of the protocol models had no testbench case yet (3, 7, 10 and 12),
and the cases were written after the run on 63b837c. The case of finding 10 resets
the far end while the block's last codeword sent has set index 21, with the MAC
stopped. It failed on the framer of 63b837c::

  BENCH FAIL cycle 15262: control codeword on pcs_tx after set index 21, inside the parity span
  BENCH FAIL cycle 15414: far end sent 1 NAKs after its restart: a numbered codeword
  other than the replay from base 1080 reached it first

The handshake completed, but the framer treated the replay from the base like a
timer or NAK replay and closed the open set first, with two fillers and three
parities. The restarted far end, waiting at the base, took them as a sequence error.
The control codeword that announced the end of the restart also went out inside the
span, in the cycle in which the link came up. The Murphi message model starts this
replay at once, and the specification now says so too. The framer starts it at once
and places control codewords by the index before the base until its first codeword
goes (commit ee8900b). All twelve runs pass with it, the new cases of findings 3, 10
and 12 included. The case of finding 7 reaches its rule but cannot fail on this
design, and the test plan says why.

Run on a8a6480, stopped
=======================

The complete sign-off of a8a6480 failed electrical on slew alone, in both modes::

  fail slew/func/SS: 36 pins over; worst rebuffer2641/A 0.3463 ns (at most 0.32), rebuffer2799/A 0.3373 ns (at most 0.32)

Every one of the 36 pins lies on the scan enable tree, behind a BUFx2 that drives
8 to 22 loads. The tree is built at placement with 15% of the slew limit in hand
and then held, so that later repairs, which don't time a net under case analysis,
leave it alone. On this layout the routed wires added up to 27% to its slews. The
run was stopped after bench, with slack, corners, power, routing and coverage
passed, and drc, ir, gatesim, mutants and rtl not yet run.

The tree's buffers and inverters below x4 are now sized up before it is held (37 of
392 in the scan enable tree, 2 of 3 in the scan mode tree; commit 8f5ee12). The
same extraction of the routed layouts, with the scan controls free, gave:

==================================  ========  ========
Scan enable pins                    a8a6480   8f5ee12
==================================  ========  ========
worst slew                          344.6 ps  242.6 ps
pins over 320 ps                    36        0
==================================  ========  ========

Setup at the routed estimate came out at +26.8 ps (+55.7 on a8a6480) and hold at
+6.8 ps.

Run on 8f5ee12
==============

The complete sign-off of 8f5ee12 from a clean checkout ended **SIGNOFF PASS**: 28
checks passed, and frozen, antenna, rebuilt, levels, faults and record had nothing
to judge. The flow took about 3 minutes and the sign-off about 53.
``runs/signoff.csv`` holds the run's recorded figures.

======  ======  =======  =======
Mode    Corner  Setup    Hold
======  ======  =======  =======
func    SS      +0.021   +0.027
func    TT      +0.233   +0.015
func    FF      +0.289   +0.007
shift   SS      +2.315   +0.027
shift   FF      +2.401   +0.007
======  ======  =======  =======

Slack in ns, extracted parasitics. Setup at SS has 21 ps in hand, against 46 ps on
63b837c. The layouts differ after the framer fix and the stronger scan enable tree,
and the flow's routed estimate had already read +26.8 ps.

* ir: 1.76% (12.3 mV) on VDD and 1.72% (12.0 mV) on VSS, against 3%.
* electrical: passed in both modes, scan enable pins included.
* power: 127.5 mW at TT on the workload's activity, 67.3 of it in the macros,
  8.4 in the clock network and 1.1 in leakage.
* coverage: lines 99.6%, branches 99.3%; mutants 93.3% killed (28 of 30), control
  mutants 100%, with the same two survivors of the framer.
* drc: no judged violation on the 128 windows of 638 that the deck drew; 73,285
  markers in rules that stock blocks break too.
* router violations 0; 76,491 placed cells; cell area 11,244 um2; utilization 57.8%.
* outline: 280.692 by 216.000 um (60,629.5 um2), one row and two sites more than at
  the freeze, since the floorplan follows the synthesized cell area.

The project's own checks on the same layout:

* scan shift through all 16 chains (14 of 798, one of 791 and the hclk chain of
  500): pass;
* four-state reset: pass;
* clock: insertion 294.7 to 333.3 ps at every clk_port sink, skew 38.6 ps, trunk
  spread at the gates 8.9 ps, gated share 99.7% (11,934 of 11,965 flops): pass;
* cells: SLVT 1,074 cells, 1.4%; utilization 57.4%; 10,482 hold buffers, 1,751 of
  them in the fan-in of the 2,128 macro inputs and 1,041 right at the pins;
* congestion: failed, because the router wrote no congestion report. It writes
  one only when congestion is left, and on this placement its final summary
  showed none. The check now reads that summary when there is no report (commit
  1c0b561). Run again on the same placed database it passes, with no congested
  GCell edge, and cut to M4 it still fails (overflow 180 over the macro rows).
  The check is not an input of the flow, so a checkout of 1c0b561 builds the same
  layout.

So ``make signoff`` on 8f5ee12 ended with status 1, on the congestion check alone.
