=========================================
First pass: placement to GDS and sign-off
=========================================

This was the block's first pass through the stages after placement: the clk_port trunk
and the trees below the regional gates, timing repair at the slow and fast corners,
global and detailed routing, fill, the timing ECO on extracted parasitics, the GDS and
the sign-off. Each stage is a script under ``flow/`` with its own checkpoint, and
``make signoff`` runs them all from a clean checkout. The flow from RTL to GDS took
about 11 minutes on 8 threads (synthesis 3, placement 1, clock tree and repair 2,
global route 1, detailed route 1.3, ECO 0.7, GDS 1.3).

Sign-off ran twice on this layout. Both runs were stopped by the machine running out of
memory while other simulations were built beside them, the first after 27 minutes and
the second after 18, so there is no verdict yet. The checks that finished are below.

Clock
=====

The trunk takes clk_port from the root mux above the south pin up the gap between the
group-buffer banks to a hub in the middle band, and from there one branch buffer per
gate, halfway along. The gates sit at their sinks' centroids, moved off a macro where
the centroid falls on one. The branch buffers are sized down until the gates' clock
inputs lie within 10 ps of each other. The macros' clock pins are taken off before the
tree is built and get a buffer each afterwards, on the tree net whose arrival is one
buffer ahead of 290 ps.

Figures at the slow corner on placement parasitics, after repair:

=====================================  ================  ===============
Figure                                 Target            Measured
=====================================  ================  ===============
Trunk arrival at the gates             about 180 ps      184 to 221 ps
Spread across the gates' inputs        at most 25 ps     37 ps (18 ps in the second run)
Register insertion                     270 to 350 ps     315 to 452 ps, mean 407 ps
Macro clock pins                       270 to 350 ps     324 to 355 ps
Skew over all sinks                    at most 80 ps     138 ps (157 ps in the second run)
Gated share                            at least 85%      99.7% (31 of 11,952 ungated)
=====================================  ================  ===============

The insertion and the skew miss because the trees below the gates are 160 to 195 ps
deep (four or five levels), against the 130 ps that the plan leaves them. The regions
are not compact: the checker's and the repair unit's registers spread over much of the
south half, and the tree builder keeps five levels there whatever the cluster size (30,
40 or 64 sinks, diameters up to 80 um were tried). The trunk itself has no spare delay
to give back, since the root mux, the trunk buffer and the hub already take 120 ps.

The skew between regions costs hold cells. Hold repair added 13,136 cells: 5,808 in
front of scan inputs and 6,621 in front of data inputs between regions, and only 10 in
front of macro inputs, because the macros are clocked 50 to 80 ps before the bank
registers that feed them.

Routing
=======

Global routing left no overflow on the real tracks (``0 edges short of tracks``). With
the adjustments (M2 0.5, M3 0.3, M4 to M7 0.1), 248 gcell edges exceed the adjusted
capacity by 285 tracks in all, 153 of them over the macro rows and nearly all on M6,
one track each. That is the bus crossing that the plan expected. ::

    M4   1149424   408230   35.52%   1 / 0 / 21
    M6   1463465   606004   41.41%   1 / 0 / 146
    Tightest area (98.0, 212.0) (100.3, 214.3) um: 124% of what detailed routing can fill

The congestion report is kept as ``reports/groute_congestion.rpt`` of the build. Detailed
routing ended with no violation, and the antenna check found none (the kit has no
antenna rules). The ECO on extracted parasitics found nothing to repair.

Sign-off
========

Slack from the first run, extracted parasitics, in ns:

======  ======  =======  =======
Mode    Corner  Setup    Hold
======  ======  =======  =======
func    SS      +0.043   +0.022
func    TT      +0.166   +0.013
func    FF      +0.232   +0.008
shift   SS      +2.321   -0.130
shift   TT      +2.376   -0.104
shift   FF      +2.406   -0.089
======  ======  =======  =======

Passed: lock, placement, size, structure, design, grid, equiv, macros, lvs, crossings,
parasitics, corners. Failed:

* slack: hold in the shift mode, 51 to 53 endpoints, 4.3 ns in all at SS. They are the
  settings taken from hclk into clk_port (``u_ahb_regs.filler_setting[2]`` to
  ``u_ahb_regs.filler_timeout[2]``). In the shift mode both trees run on scan_clk, and the
  clk_port tree is about 250 ps longer than the hclk tree. The flow repairs hold in the
  functional mode only.
* electrical: 33 pins over the 0.32 ns slew limit at SS, all on the scan_en tree
  (``rebuffer588/A``, ``u_tx_framer.d2_data[196]/SE``), and 463 ports that meet logic with
  no buffer between.
* bench and coverage: the runs ``test=tags`` and ``test=ahb_reset`` failed on the RTL of
  that moment, which was being changed.

Not reached in either run: clocks, routing, drc, power, ir, gatesim, mutants, rtl, sdc,
constrained, exceptions and goals.

Cells and area
==============

======================  ================  ================
Figure                  First run         Second run
======================  ================  ================
Cells                   80,609            77,883
Design area             34,229 um2        34,015 um2
Utilization             58%               58%
SLVT share              0.3%              1.2%
Setup, own extraction   +40.1 ps          +28.6 ps
Hold, own extraction    +5.8 ps           +5.7 ps
======================  ================  ================

What comes next
===============

* Compact regions in placement, so that each gate's tree is three levels deep, and
  then the trunk delay stage of the clock script brings the mean to 310 ps.
* Hold repair in the shift mode as well, and buffers on the ports.
* The RTL: ``pcs_rx_valid`` enables all 512 bits of ``u_rx_checker.in_data`` straight
  from the port, which is the worst setup path at +43 ps; the input register should load
  every cycle and register the valid beside the data. The link-up status bit is a
  combination of ``u_retry_ctrl.ctrl_restart_ack`` and ``ctrl_restart_req`` ahead of its
  synchronizer and should be a register.
