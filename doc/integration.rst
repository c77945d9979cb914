=============================
Balonne-LLR integration notes
=============================

Balonne-LLR is the link retry block of one 400GbE port, hardened once in ASAP7
and placed twice on the NIC, one copy per port. Each copy is a rectangle of
280.530 by 215.730 um (60,518.7 um2) with eight ``fakeram7_256x256`` macros
inside. The MAC abuts its west edge, the PCS faces its east edge, and the fabric
clock, AHB-Lite, interrupt, port clock, reset and test pins sit together near the
middle of its south edge.

The figures here come from the layout of release 1.7 (commit 077988c), a new run
of the flow from release 1.7's RTL, on which the spare-cell stage
(``flow/spares.mk``) adds spare cells in free sites of the routed layout without
moving any other cell. The outline, the pins, the supply straps and the clock
arrivals are read off the layout by the port timing report (``make port-timing``
on release 1.7's layout), and the other figures come from the flow's and the
spare stage's own reports and checks, as each section says. The static drop and
the power come from the release run of 077988c. The hand-off views
(``views/README.rst``) hold the abstract, the timing views per corner and the pin
order file, which lists every pin with its position.

Size and orientation
====================

==================  =========================================================
Item                Value
==================  =========================================================
Die                 280.530 by 215.730 um, long side west to east, fixed at RTL
                    freeze
Core                276.21 by 211.41 um, 2.16 um inside the die on every side
Macros              four replay buffer macros along the north core edge, four
                    group buffer macros along the south core edge
==================  =========================================================

A copy may be placed as drawn (R0) or mirrored. Rotations by 90 degrees are not
allowed, because the side pins are on M4, the south pins on M5 and the supply
straps on M9, and each would then run against its layer's preferred direction.
A mirrored copy has the same timing as the drawn one. Mirrored about the vertical
axis (MY), its MAC pins face east and its PCS pins west, so two copies can stand
side by side with both MACs, or both PCSs, in the middle.

The pins sit on the kit's M4 and M5 tracks counted from the block's own
south-west corner (an offset of 12 nm and a pitch of 48 nm). A mirror moves them
off those tracks, and the die is 5,844.375 pitches wide and 4,494.375 high, so
the lower-left corner
that the parent gives a copy depends on its orientation:

===========  ===========================  ===========================
Orientation  Lower-left x, modulo 48 nm   Lower-left y, modulo 48 nm
===========  ===========================  ===========================
R0           0                            0
MY           6 nm                         0
MX           0                            6 nm
R180         6 nm                         6 nm
===========  ===========================  ===========================

This holds when the parent's tracks also start 12 nm from its own origin. The
M9 supply straps do not mirror onto themselves (see `Supply and power grid`_), so
a mirrored copy needs its own supply connection positions.

Pins
====

The pins are 24 nm wide and 96 nm long and reach into the die from its edge. Each
interface keeps its bits in ascending order along its edge, from south to north
on the west and east edges and from west to east on the south edge. Data bit i of
the two transmit buses sits at the same height on the west and east edges, and
so does bit i of the two receive buses, so each bus crosses the die straight. The
MAC, which abuts the block, must place its pins at the same heights.

The table summarizes the order in the layout of release 1.7, which is the order
of releases 1.1 to 1.6. Offsets are pin centres along the edge, measured from
the die's south-west corner. Every pin is listed, with its exact position, in the
pin order file.

.. list-table::
   :header-rows: 1
   :widths: 9 15 44 7 9 9 7

   * - Edge
     - Interface
     - Ports, in order
     - Layer
     - First (um)
     - Last (um)
     - Step (um)
   * - West
     - MAC receive
     - ``mac_rx_data[0:511]``, ``mac_rx_tag[0:19]``, ``mac_rx_start``,
       ``mac_rx_valid``
     - M4
     - 1.980
     - 104.316
     - 0.192
   * - West
     - MAC transmit
     - ``mac_tx_data[0:511]``, ``mac_tx_start``, ``mac_tx_valid``,
       ``mac_tx_ready``
     - M4
     - 108.876
     - 207.564
     - 0.192
   * - East
     - PCS receive
     - ``pcs_rx_data[0:511]``, ``pcs_rx_tag[0:19]``, ``pcs_rx_start``,
       ``pcs_rx_valid``, ``pcs_rx_uncorrectable``
     - M4
     - 1.980
     - 104.508
     - 0.192
   * - East
     - PCS transmit
     - ``pcs_tx_data[0:511]``, ``pcs_tx_tag[0:19]``, ``pcs_tx_start``,
       ``pcs_tx_valid``, ``pcs_tx_ready``
     - M4
     - 108.876
     - 211.404
     - 0.192
   * - South
     - AHB-Lite
     - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_htrans[0:1]``, ``ahb_hwrite``,
       ``ahb_hsize[0:2]``, ``ahb_haddr[0:11]``, ``ahb_hready``,
       ``ahb_hwdata[0:31]``, ``ahb_hrdata[0:31]``, ``ahb_hreadyout``,
       ``ahb_hresp``
     - M5
     - 130.812
     - 139.068
     - 0.096
   * - South
     - interrupt, fabric clock
     - ``irq``, ``hclk``
     - M5
     - 139.164
     - 139.260
     - 0.096
   * - South
     - port clock
     - ``clk_port``
     - M5
     - 140.268
     -
     -
   * - South
     - reset and test
     - ``port_rst_n``, ``scan_clk``, ``scan_mode``, ``scan_en``,
       ``scan_in[0:15]``, ``scan_out[0:15]``
     - M5
     - 141.276
     - 147.996
     - 0.192

Within an interface the pins follow each other at one step. The receive half of
each side edge starts 2 um above the die's south edge and the transmit half 1 um
above the die's middle. On the south edge ``clk_port`` stands on its own, about
1 um from its neighbours.

Supply and power grid
=====================

The block's supply pins are its M9 straps, 13 for VDD and 13 for VSS, each 1.6 um
wide, on a pitch of 21.6 um. They run north to south from y = 2.151 um to
213.849 um. The VSS straps are centred at x = 4.16 um + k x 21.6 um and the VDD
straps at x = 7.36 um + k x 21.6 um (k = 0 to 12). Below them the block has its
own M8 mesh, M5 straps every 5.4 um, the M1 and M2 rails, and M5 straps over each
macro's M4 rails.

The static drop was signed off with each strap held at the supply over its whole
length, so the parent must join every strap of both nets, either with bumps on
them or with its own M9 straps laid exactly over them. Under that condition the
block drops 1.48% (10.4 mV) on VDD and 1.52% (10.6 mV) on VSS of its 0.7 V supply
(sign-off's ir check on the spare layout, the release run on a clean checkout of
077988c). The limit is 3% per rail, and in a hierarchy the drops of the levels
add, so the NIC's own grid may drop at most 1.52% (10.6 mV) on VDD and 1.48%
(10.4 mV) on VSS up to the block's straps. That drop was computed with 5 mW counted
for each macro, and the block draws 118.0 mW at the typical corner on the
throughput workload, 64.2 mW of it in the macros (sign-off's power check in the
same run). The workload's activity starts with the 4,095-cycle quiet time after
power-up, which lowers that average. On release 1.6's shorter run it was 128.2
mW. The macros' power rests on their Liberty and on the 5 mW allowance,
so both the power and the drop are estimates.

Routing layers
==============

The block routes its signals on M2 to M7, within the limit of M1 to M7. The
signal wires of release 1.7's spare layout (its DEF) lie on M2 to M7 alone.
Sign-off's routing and drc checks found no violation on release 1.7's layout, at
the flow's level and at the spare level. M1 carries only cell pins and rails, and
M8 and M9 carry only the supply mesh.

Wires that cross the macro rows run on M5 to M7, since the macros block M1 to M4. Every
layer from M1 to M9 is in use above some part of the block, so the parent routes
nothing over it. The parent's own wires go around the block, and from above only
the supply connection reaches it. The MAC abuts the west edge, so its 1,049
signals need no channel. The 1,070 PCS signals cross the gap that the NIC leaves
on the east edge, within the PCS's 400 ps port delay.

Clocks and modes
================

=========  ===================  ========  =====================================
Clock      Source               Period    Use
=========  ===================  ========  =====================================
clk_port   port PLL             888.9 ps  every unit but the register block
hclk       fabric               2.0 ns    register block, asynchronous to clk_port
scan_clk   tester               10 ns     scan shift only
=========  ===================  ========  =====================================

Each functional clock enters through a root clock mux (``u_mux_port`` for
clk_port, ``u_mux_fabric`` for hclk), which passes scan_clk instead while
``scan_mode`` is 1. Below the clk_port mux a trunk feeds seven regional clock
gates, and ``scan_en`` = 1 opens all of them through their test enables and puts
every scan flop in shift. The block has two modes:

======  =============  ===========  ============================================
Mode    ``scan_mode``  ``scan_en``  Clocks
======  =============  ===========  ============================================
func    0              0            clk_port and hclk
shift   1              1            scan_clk at both roots, every gate open
======  =============  ===========  ============================================

Every crossing between clk_port and hclk lies inside the block and is a
synchronizer or a handshake, so the parent needs no phase relation between the
two clocks. The mean clock arrival at the block's registers was (``make
port-timing`` on release 1.7's layout):

========  ========  ========
Clock     SS        FF
========  ========  ========
clk_port  294.4 ps  192.2 ps
hclk      158.4 ps  104.0 ps
========  ========  ========

The MAC and PCS trees are built to 310 ps at SS, and the document "Balonne-LLR
port timing note" gives what the difference does to the boundary paths.

Resets
======

Each clock domain has its own reset, and either can be applied alone, with the
outcomes given in the specification, section "Resets".

===============  ========  ==========================================================
Reset            Domain    Assertion and release
===============  ========  ==========================================================
``port_rst_n``   clk_port  Asserted low at any time. Released through the block's
                           two-flop synchronizer, two clk_port edges after the pin is
                           sampled high (three if the first sample is metastable).
``ahb_hresetn``  hclk      Asserted and released synchronously to hclk, as AHB-Lite
                           requires. The register block uses it directly as a
                           synchronous reset and takes a transfer in the first hclk
                           cycle after it.
===============  ========  ==========================================================

Apart from the two flops of the synchronizer, every flop has a synchronous reset
or none, so both clocks must run while their resets are low. The project's
four-state reset check holds ``port_rst_n`` low for 16 clk_port cycles and
``ahb_hresetn`` for 8 hclk cycles, and no control output is unknown after them.
The parent must hold ``port_rst_n`` low for at least 16 clk_port cycles, because
after a shorter pulse ``pcs_tx_data`` can keep the beat that the reset cut for a
few cycles with ``pcs_tx_valid`` low. It should hold ``ahb_hresetn`` low for at
least 8 hclk cycles.

At power-up the testbench applies the resets in this order, and we recommend it
to the NIC:

#. Start both clocks with both resets low.
#. Release ``ahb_hresetn``. Software reads STATUS (port_reset = 1) and writes
   FIRST_SET and CONTROL.
#. Release ``port_rst_n``. The block then announces its restart to the far end
   in control codewords, and ``mac_tx_ready`` rises once the link is up in both
   directions.

Step 1 also clears the restart epoch, which the block sends in bit 19 of every
control codeword's beat 0, with the epoch of the far end's last announcement in
bit 20 (specification, section "Restart"), and starts the quiet time: the block
takes no restart answer until about 4,095 clk_port cycles after ``ahb_hresetn``
has been released (interface, section "Settings"). The link therefore comes up about 3.7 us after power-up, and as long
after any reset of both domains. The quiet time assumes that the line's round
trip, with both blocks, is shorter than 4,095 cycles, which is more than twenty
times the loop that the specification sizes the slots for (section "Line round
trip"). A port reset alone keeps the epoch (interface, section "Settings"). A
restarting block takes the far end's answer only when the answer's bit 20 equals
its own epoch and that epoch is confirmed, so a far end that sends bits 19 and 20
as 0, as release 1.5 does, never brings the link up.

Scan chains
===========

Scan has 16 chains, stitched by placement inside each regional gate's flops, with
a lockup latch where a chain passes from one tree to the next. Chain i runs from
``scan_in[i]`` to ``scan_out[i]``. In shift mode every
chain shifts on scan_clk through the root muxes, and the tester drives and samples
the scan ports with a quarter of the scan_clk period (2.5 ns) on each side.

=====  ========  ======  =====  ========  ======
Chain  Domain    Flops   Chain  Domain    Flops
=====  ========  ======  =====  ========  ======
0      clk_port  792     8      clk_port  795
1      clk_port  791     9      clk_port  797
2      clk_port  793     10     clk_port  795
3      clk_port  795     11     clk_port  795
4      clk_port  794     12     clk_port  791
5      clk_port  795     13     clk_port  790
6      clk_port  795     14     clk_port  791
7      clk_port  794     15     both      791
=====  ========  ======  =====  ========  ======

Chain 15 holds 251 clk_port flops, then a lockup latch and 540 hclk flops. The
lengths are the spare-cell stage's scan report on release 1.7's layout, which
counts the flow's chains with the 58 spare flops stitched in. The kit's scan
flops have only an inverted output, so a chain may return its data inverted. The
scan shift check (``make check-scan`` on the netlist of release 1.7's spare
layout) shifted every chain end to end, with both resets held low.

Spare cells
===========

The block holds 29 clusters of spare cells, 667 gates and 58 scan flops with 116
tie cells, for changes in metal alone. The spare-cell stage places them on the
flow's routed layout. The specification (section "Spare cells") gives the mix and
the rules, and ``doc/pictures/spares.png`` shows where the clusters and flops
stand.

.. image:: pictures/spares.png
   :alt: The die with its eight macros, the 29 spare clusters as numbered discs
         in the side columns, the channels and the middle band, and the spare
         flops beside their clock leaves

Every spare is named ``spare_NN_KIND_I`` (cluster NN), its tie cells
``spare_NN_tie_I`` and their nets ``spare_NN_low_I``. The gates' inputs are tied
low and their outputs are open. Each spare flop is already a sink of a clock leaf
of its region and a link of a scan chain of that tree, with D tied low. A
metal-only change uses a spare in three steps:

#. Clear the cell's dont_touch, and cut its inputs from the cluster's tie net in
   metal. The tie and the rest of its net stay.
#. Wire the inputs and the output to the logic on the metal and via layers that
   the change may use. A spare flop keeps its clock, scan input and enable, and
   its QN keeps the next flop's scan input, so the logic takes QN as it is.
#. Route only the changed nets, with every cell, fill cell and other wire held,
   and sign off with the base layers kept (``[frozen]`` keep ``base_layers``).

On release 1.7's layout the spare check (``make check-spares``) finds a gate of
each kind within 43.6 um of every one of the 74,317 logic cells (AOI211x1 reaches
farthest) and a spare flop within 47.9 um, against limits of 45 and 60 um, and
every spare flop within 2.7 um of its leaf driver. A flop on a regional tree
serves logic of that region. ``spare_00_flop_0`` hangs on the hclk tree, and
``spare_10_flop_1`` and ``spare_14_flop_1`` on the ungated clk_port root tree,
which serves logic that must see every clock edge. The parent needs to do nothing
about the spares. They draw only leakage and the spare flops' clock power.

Interrupt
=========

``irq`` is a level output in the hclk domain. It is high while any bit is set in
both IRQ_STATUS and IRQ_ENABLE, and it follows a change of either register by the
next hclk cycle. Software clears a cause by writing 1 to its IRQ_STATUS bit. An
hclk reset masks every cause, and a port reset alone leaves the interrupt
registers as they are. The output comes from those two registers through a few
gates, with no register of its own, so it can glitch just after an hclk edge at
which they change. It is timed with the AHB-Lite outputs, 1.0 ns before the next
hclk edge, and a parent that takes it on another clock must synchronize it. The causes and registers are
given in the document "Balonne-LLR interface", sections "Registers" and "Status
and interrupts".
