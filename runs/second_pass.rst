========================================
Second pass: clock tree, modes and ports
========================================

The second pass took the layout of the first pass to one that meets the clock
targets, repairs hold in both modes and buffers every port, on the RTL that now has
the receive rules of the protocol models. The flow from RTL to GDS took about 7
minutes on 8 threads. The figures below are from the routed, filled layout with
extracted parasitics, measured by the own clock and cell checks (``make
check-clock check-cells``) and by the sign-off command.

Clock measurement
=================

The own clock check of the first pass extracted the routed wires but never gave
them to the timer (the extraction waits for ``write_spef`` unless it is asked for
timing), so it timed the clocks with no wires and reported 194 to 263 ps. Measured
again with the wires, the first layout had register insertion from 273 to 435 ps
and 162 ps of skew. The check now extracts for timing.

The tree stage had a second fault of the same kind. The router's estimate prices a
clock net by the layers that it will be routed on, and ignores the clock wire
setting that the script gave, so the tree was tuned to figures 20 to 30 ps above
what extraction gives. The stage now reads the extraction rules, whose estimates
foretell extraction.

Clock tree
==========

The trunk, the trees and the clk_port root mux are now SLVT, every branch buffer
starts at the strongest size and only the early ones are weakened, and the tree
builder fills leaf clusters of up to 64 sinks within 100 um. A gate's tree that is
early against the latest gets delay buffers between the gate and its root. A
macro's clock buffer is aimed 10 ps ahead of the mean latency of its gate's
registers, and its source net is chosen again from the measured delay of its own
buffer and wire. Aimed at a fixed 290 ps with a guessed buffer delay, the macros of
the first pass spread over 42 ps.

Figures at SS from the own clock check, extracted parasitics:

=====================================  ==============  ==============  ==================
Figure                                 Target          First pass      Clean checkout
=====================================  ==============  ==============  ==================
Register and macro insertion           270 to 350 ps   273 to 435 ps   298.8 to 336.0 ps
Skew over all sinks                    80 ps           162 ps          37.2 ps
Spread across the gates' inputs        25 ps           9 ps            6.4 ps
Gated share                            85%             99.7%           99.7%
=====================================  ==============  ==============  ==================

Several settings were routed and judged on the way. With the macros aimed 15 ps
ahead of their registers the earliest macro came to 274.1 ps, 4 ps above the
floor; 5 ps ahead gave 298.6 to 340.3 ps but 2,711 hold buffers on the macros'
inputs against 971. With the synthesized LVT gates one layout put 45 sinks of the
replay bank 0 tree up to 3.7 ps over the window, since the estimate puts that
tree, among the north macros, earlier than extraction does; the SLVT gates and a
trunk aim of 325 ps estimated cured it.

Cells and area of the layout from a clean checkout: 75,561 cells (taps, fill and
decaps aside), 1.6% of them SLVT, 57.4% utilization, 9,259 hold buffers of which
918 lie in the fan-in of the 2,128 macro inputs and 491 right at the pins. The
flow's own timing after the ECO: setup +29.4 ps and hold +7.7 ps over both modes
at SS and FF; the router left no violation.

Modes, hold and ports
=====================

From the tree stage on, the shift mode is a second timing mode beside the
functional one, with scenes at the slow and the fast corner, so hold repair sees
the scan paths and the settings crossing, which both run on scan_clk in that mode.
Every port has a buffer, and the trees of scan_en and scan_mode are built with 15%
of the slew limit in hand and then kept as they are.

Routing
=======

Global routing keeps the whole capacity of M5 to M7, which hold no pins and are
the only room over the macro rows. The own congestion check routes the placed
design the same way and counts a GCell when its middle lies over a row: no edge
over the rows is over capacity (the first pass had 109, worst 3). Detailed routing
ended with no violation.

Sign-off
========

First complete run
------------------

The first run of the whole sign-off on this pass's layout (commit 37b8ae4 with the
pending list emptied) took 104 minutes on 4 jobs and gave SIGNOFF FAIL: 22 checks
passed, 6 failed, 6 had nothing to judge. It was the first run to reach a verdict.

Passed: lock, placement, size, structure, design, grid, equiv, macros, lvs,
parasitics, corners, coverage (lines 99.1%, branches 98.7%), bench, power
(130.0 mW, of which 68.2 mW in the macros), routing, clocks, constrained, sdc,
gatesim, mutants (90% and 90%), rtl and goals (576 and 576 Gb/s).

================  ==========================================================  ==========================================
Check             Miss                                                        Cause and fix
================  ==========================================================  ==========================================
crossings         the hclk scan chain's last flop (``u_ahb_regs.last_seen``)  the entry named the flop that ended the
                  meets ``scan_out[15]``, timed on clk_port                   chain in an older layout; each chain's
                                                                              ports are now timed on its own clock
slack             hold of ``scan_out[15]`` in shift mode, -0.9 ps at TT and   the flow read its constraints before any
                  -12.2 ps at FF                                              wires, so the port budgets took clocks
                                                                              without wires; they are now read after
electrical        29 scan enable pins at up to 0.46 ns of slew (0.32 ns)      later repairs sized the tree's buffers
                                                                              down; the tree is now dont_touch
exceptions        one exception without a comment next to it                  the constraints were edited during the run
ir                5.6% on VDD and 7.5% on VSS (3%), in the gaps between       M5 straps every 5.4 um, M8 straps near
                  macros and above the top M8 strap                           both core edges
drc               M6.W.2 (123 markers) and V7.M7.EN.1 (22) in 128 of 638      the M5 to M8 via stacks under 1.6 um M8
                  windows, on the grid's via stacks                           straps; now six rows of cuts at most
================  ==========================================================  ==========================================

Slack of that run, extracted parasitics, in ns:

======  ======  =======  =======
Mode    Corner  Setup    Hold
======  ======  =======  =======
func    SS      +0.005   +0.026
func    TT      +0.234   +0.014
func    FF      +0.306   +0.007
shift   SS      +2.366   +0.015
shift   TT      +2.407   -0.001
shift   FF      +2.428   -0.012
======  ======  =======  =======

Run from a clean checkout
-------------------------

``make signoff`` ran on a clean checkout of 3aaa3f5 (``SIGNOFF_ARGS=--record``, 4
jobs): the flow from RTL to GDS took about 8 minutes and the sign-off 84 minutes.
The verdict was SIGNOFF FAIL: 27 checks passed, electrical failed, and frozen,
antenna, rebuilt, levels, faults and record had nothing to judge (record wrote
``runs/signoff.csv``). Coverage was 99.5% of lines and 99.2% of branches, the
mutants 93.3% and 100%, and the power 128.0 mW, of which 67.4 mW in the macros.

================  ==========================================================
Check             Result
================  ==========================================================
electrical        30 scan enable pins over the 0.32 ns slew limit at SS, worst
                  0.472 ns (``u_repair_engine.bank[1].acc[167]/SE``), and 4 at
                  TT, in both modes. The clock tree stage had sized an INVx2 of
                  the scan_en tree, which drives 11 of them, down to INVx1,
                  because the tree was held by its buffers alone.
ir                passed: 2.83% (19.8 mV) at most, against 3% (5.6% and 7.5% in
                  the first complete run)
drc               passed: no marker in a rule that stock blocks do not break
                  (the deck ran on a sample of the die's windows)
crossings         passed
slack             passed, setup and hold in both modes at SS, TT and FF
everything else   passed, or had nothing to judge (frozen, antenna, rebuilt,
                  levels, faults)
================  ==========================================================

Slack of that run, extracted parasitics, in ns:

======  ======  =======  =======
Mode    Corner  Setup    Hold
======  ======  =======  =======
func    SS      +0.018   +0.027
func    TT      +0.251   +0.015
func    FF      +0.306   +0.007
shift   SS      +2.346   +0.027
shift   TT      +2.392   +0.015
shift   FF      +2.417   +0.007
======  ======  =======  =======

The project's own checks ran after it on the same layout: the first of them, the
scan shift simulation, could not read its own files, because the check folder was
given relative to the repository and the simulator runs inside it. With the
folder made absolute (and make told to run every check whatever the others give),
all five pass on that layout: 16 chains shifted, no control output unknown after
reset, the clock figures above, the cell figures above, and no congestion over the
macro rows.

The fix for electrical (the tree's inverters held as well, commit 0e1c8cb) was
routed again and judged by sign-off's slack and electrical checks only: both
pass, with setup +0.062 ns and hold +0.009 ns; that layout's clock came to 279.9
to 316.1 ps with 36.3 ps of skew. The complete run has not been repeated on that
commit, so the block is not signed off, and the record of ``runs/signoff.csv``
still holds the figures of 3aaa3f5.
