Trial netlist placement
=======================

The first full-size run of the flow through placement, on the complete RTL at
``INTERLEAVE_DEPTH`` = 3, with the flow of commit 9ba5eea (``make place``, 8
threads). It decided the corrected planned size, the die outline and the scan
problem below.

Synthesis gave 57,395 cells with 12,648 registers and eight macros, 8,182 um2 of
standard cells and 22,344 um2 of macros. Other RTL versions of the same day gave
58,300 to 58,801 cells at depth 3, and 57,632 at depth 2, so the depth cannot
bring the block near the plan's 47,000 cells. The depth stays at 3 and the
specification's planned size is about 59,000 cells.

The floorplan at 53% starting utilization and 1.3:1 gives a die of 280.098 by
215.460 um (60,350 um2) and a core of 275.78 by 211.14 um. After placement the
block has 66,174 cells (taps, repair buffers and the larger scan flops
included), 56% utilization and 5.6% SLVT cells.

=========================  ==========  =========
Figure                     Before      After
                           repair      repair
=========================  ==========  =========
Worst setup slack, SS      -15.8 ps    +47.2 ps
Total negative slack       -15.8 ps    0
Worst hold slack           n/a         +0.5 ps
Global-route overflow      n/a         0
=========================  ==========  =========

Timing is with ideal clocks, 5% derates and the specification's uncertainty.
The worst paths are logic, not wire: the 512-bit CRC data terms of the checker,
the repair engine and the framer (420 to 530 ps of logic), and the checker's
modular sequence compares (about 650 ps). The worst one::

    Startpoint: u_rx_checker.in_data[292]$_DFFE_PP_ (clk_port)
    Endpoint:   u_rx_checker.u_crc.term[16]$_DFFE_PP_
      u_rx_checker.in_data[292]/QN (SDFHx1)          60.5   60.5
      rebuffer1989..1991 (INV)                       187.4  247.9
      AO32x1, XNOR2x2                                139.9  387.8
      four FAx1 sum outputs (XOR3)                   349.9  737.7
      XNOR2x2, AO21x1                                 50.4  788.1
      library setup time                                    -28.6
      clock uncertainty                                     -25.0
      slack (MET)                                            47.2

The synthesis maps the CRC's XOR trees partly onto full-adder sum outputs, which
are slow here. These paths have less room than the clock tree's skew will take,
so they are the first to watch once the tree is built.

Global routing of the placed design converges with no overflow. M6 is the
busiest layer at 35% and M4 at 29%. The tightest spot is at the pin edge of the
replay macro ``u_bank0_low``, and the middle band between the macro rows is the
densest part of the die. The placed picture is ``doc/pictures/placed.png``.

What failed: the scan stitch needs 15 chains of 819 flops in the clk_port domain
(about 12,280 flops) beside one hclk chain of 361, over the limit of 800, so the
floorplan and scan check fails. The register block's counter copy was then
narrowed to remove clk_port flops. Not checked in this run: clock tree,
routing, shift-mode timing on the real design.
