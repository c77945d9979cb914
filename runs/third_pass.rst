===================================================
Third pass: the free pointer, the grid and sign-off
===================================================

The third pass repeated the complete sign-off after the scan_en fix of the second
pass, then after an RTL fix that a comparison of the reference model with the RTL
brought up, and then after each of two flow fixes that those runs called for: a
wider M5 grid for the static drop, and a buffer of its own for each scan output.
Every run was ``make signoff SIGNOFF_ARGS=--record`` on a clean checkout, with 4
sign-off jobs and the flow on 8 threads. The last, on 63b837c, is SIGNOFF PASS.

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

The complete sign-off of 63b837c from a clean checkout (``make signoff
SIGNOFF_ARGS=--record``, 4 sign-off jobs, the flow on 8 threads) ended **SIGNOFF
PASS**: 28 checks passed, and frozen, antenna, rebuilt, levels, faults and record
had nothing to judge. The flow took about 3 minutes and the sign-off about 50. The
project's own checks passed on the same layout, and ``make signoff`` ended with
status 0. ``runs/signoff.csv`` holds the run's recorded figures.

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
