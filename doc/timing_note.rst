=============================
Balonne-LLR port timing note
=============================

Balonne-LLR takes codewords from the MAC on its west edge and hands them to the
PCS on its east edge, and carries the receive stream the other way, all on
clk_port (1.125 GHz, 888.9 ps). Its register block sits on hclk (500 MHz) behind
AHB-Lite pins on the south edge. The MAC abuts the block, while the PCS keeps its
registers deeper inside, so the MAC ports have a port delay of 360 ps and the PCS
ports 400 ps. Each port meets a register of the block within a few cells, and the
block's port registers sit on the regional gates nearest their edge.

Every figure below comes from the layout of release 1.6 (commit 5613aa9), a run
of the flow from release 1.6's RTL with the spare cells placed on its routed
layout, and from the parasitics that sign-off extracted on it. They were taken by
the port timing report (``make port-timing`` on release 1.6's layout), which times
the layout one corner a session, as sign-off does.

Clock arrival at the port registers
===================================

The MAC and PCS trees are built to an insertion delay of 310 ps at the slow
corner, and the cross-block paths assume that the block's tree arrives there too.
The flow aims the block's tree at a mean late arrival of 318 ps at its registers,
on a wire estimate that reads 10 to 20 ps later than the routed layout, so that
the latest sinks stay inside the 350 ps ceiling. Its port registers came out about
32 ps (MAC) and 18 ps (PCS) earlier than 310 ps on average. An arrival here is the
midpoint between the early and the late arrival (5% derate each way), which is the
tree's delay without derates. The clock check quotes the late arrival over every
clock sink instead, a mean of 306.9 ps at SS (``make check-clock`` on release
1.6's routed layout before the spare cells).

At the fast corner no figure of the MAC and PCS trees exists. We take them to
shrink in the same proportion as the block's own tree, whose mean arrival falls
from 285.8 ps at SS to 187.1 ps at FF, so the neighbours' insertion at FF is taken
as 310 x 187.1 / 285.8 = 202.9 ps.

The table gives the arrival at every register that a MAC or a PCS port reaches:

==========  =========  ======================  ==========  ======================  ==========
Side        Registers  SS least / mean / most  SS vs 310   FF least / mean / most  FF vs 202.9
==========  =========  ======================  ==========  ======================  ==========
MAC         1,049      271.7 / 278.2 / 284.2   -31.8 ps    177.1 / 182.7 / 188.6   -20.2 ps
PCS         1,070      282.0 / 291.6 / 299.1   -18.4 ps    179.7 / 192.3 / 199.5   -10.6 ps
==========  =========  ======================  ==========  ======================  ==========

Times in ps. A port register that is clocked early has less time for an input
path and more for an output path. At nominal delays the MAC inputs therefore lose
about 32 ps of their share of the period at SS and the MAC outputs gain as much,
and the PCS ports lose or gain about 18 ps. Hold goes the other way. At FF the
block's input registers have about 20 ps (MAC) and 11 ps (PCS) more hold margin
than a matched tree would give, and the neighbours' registers that take the
block's outputs have that much less.

How the budgets count
=====================

The functional constraints count every port delay from one register of the block
that sits at the layout's mean clock arrival, not from a fixed latency, so the
budgets follow the tree as it is built. Sign-off's rule takes the register whose
arrival midway between early and late is nearest the mean, one for clk_port and
one for hclk, and picks it afresh on every layout and at every corner. Sign-off
times the ports against that register, and the report uses the same choice. The
timer takes the register's late arrival in setup checks and its early arrival in
hold checks, both derated. On release 1.6 the constraints chose:

========  ======  =================================================  =====  =====  =====
Clock     Corner  Register                                           Mean   Early  Late
========  ======  =================================================  =====  =====  =====
clk_port  SS      ``u_group_buffer.write1_data[217]$_DFFE_PP_``      285.8  264.2  307.4
clk_port  FF      ``u_rx_checker.next_wait_seq[12]$_DFF_P_``         187.1  173.5  200.8
hclk      SS      ``u_ahb_regs.last_seen[33]$_DFFE_PP_``             157.8  145.1  170.4
hclk      FF      ``u_ahb_regs.counter_copy[107]$_SDFFE_PP0P_``      102.4   95.1  109.6
========  ======  =================================================  =====  =====  =====

Times in ps. Each register's midpoint lies within 0.01 ps of the mean. Both
clk_port registers are clocked through the port clock mux (``u_mux_port.u_mux``),
the trunk buffer ``clk_trunk11698``, the trunk's delay buffer
``clk_trunk_delay_011721`` and the hub buffer ``clk_hub11699``. Below the hub
``write1_data[217]`` takes the branch buffer ``clk_branch_u_gate_group111705``,
group bank 1's regional gate (``u_gate_group1.u_icg``), the two delay buffers
below that gate (``clk_pad_u_gate_group1_011711`` and
``clk_pad_u_gate_group1_111715``) and the gate's tree down to the leaf buffer
``clkbuf_leaf_44__014681_``. ``next_wait_seq[12]`` takes
``clk_branch_u_gate_checker11703``, the checker's gate (``u_gate_checker.u_icg``)
and its tree down to ``clkbuf_leaf_24__014679_``. The two hclk registers sit on
the ungated tree below the fabric clock mux (``u_mux_fabric.u_mux``), on the leaf
buffers ``clkbuf_leaf_10__014674_`` (``last_seen[33]``) and
``clkbuf_leaf_8__014674_`` (``counter_copy[107]``).

In setup at SS sign-off's figures therefore count the neighbour's clock from
307.4 ps, 2.6 ps earlier than the 310 ps to which its tree is built. In hold they
count it from 264.2 ps at SS and 173.5 ps at FF, well before a neighbour at 310 ps
or 202.9 ps. The next section gives the slack both ways: against the
reference register, which is what sign-off judged, and against an ideal
neighbour clock at 310 ps (SS) or 202.9 ps (FF) with the same uncertainty.

Interfaces
==========

The block's share of the period is what remains of it for the block's own part
of a boundary path, after the neighbour's port delay and the setup uncertainty.
Setup slack is at SS and hold slack at FF, the corners at which each is worst.

.. list-table::
   :header-rows: 1
   :widths: 22 30 9 9 15 15

   * - Interface
     - Ports
     - Port delay
     - Block's share
     - Setup slack at SS, reference / 310 ps
     - Hold slack at FF, reference / 202.9 ps
   * - MAC transmit, in
     - ``mac_tx_data``, ``mac_tx_start``, ``mac_tx_valid``
     - 360
     - 503.9
     - +243.0 / +240.3
     - +19.7 / +49.2
   * - MAC transmit, out
     - ``mac_tx_ready``
     - 360
     - 503.9
     - +309.7 / +312.3
     - +78.3 / +48.8
   * - MAC receive, out
     - ``mac_rx_data``, ``mac_rx_tag``, ``mac_rx_start``, ``mac_rx_valid``
     - 360
     - 503.9
     - +168.3 / +170.9
     - +46.9 / +17.5
   * - PCS transmit, out
     - ``pcs_tx_data``, ``pcs_tx_tag``, ``pcs_tx_start``, ``pcs_tx_valid``
     - 400
     - 463.9
     - +170.4 / +173.1
     - +49.5 / +20.0
   * - PCS transmit, in
     - ``pcs_tx_ready``
     - 400
     - 463.9
     - +181.9 / +179.2
     - +66.6 / +96.0
   * - PCS receive, in
     - ``pcs_rx_data``, ``pcs_rx_tag``, ``pcs_rx_start``, ``pcs_rx_valid``,
       ``pcs_rx_uncorrectable``
     - 400
     - 463.9
     - +228.5 / +225.9
     - +18.5 / +47.9
   * - AHB-Lite, in
     - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - 1000
     - 950
     - +599.2
     - +33.7
   * - AHB-Lite, out
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - 1000
     - 950
     - +487.9
     - +82.1
   * - Interrupt
     - ``irq``
     - 1000
     - 950
     - +586.5
     - +119.3

Times in ps. The AHB-Lite and interrupt ports are on hclk, whose tree belongs to
the block alone, so they have no second figure. The worst ports are
``mac_rx_data[196]`` and ``pcs_tx_tag[15]`` in setup, and ``pcs_rx_data[224]`` and
``mac_tx_start`` in hold. ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hsize``
and ``ahb_hwdata[31:16]`` are read by nothing, and
``ahb_hreadyout`` and ``ahb_hresp`` are constant, so these ports carry no path.

With the neighbours' trees at 310 ps and 202.9 ps every port keeps positive
slack. The smallest margin on clk_port is the output hold at FF (+17.5 ps on
``mac_rx_data[10]`` and +20.0 ps on ``pcs_tx_data[201]``), because the neighbour's
registers are then clocked after the block's reference register.

What the neighbours must guarantee
==================================

The timing side of each boundary, as the functional constraints state it:

* An input must be valid at the block's pin no later than the port delay after
  the neighbour's clock edge (360 ps MAC, 400 ps PCS, 1.0 ns AHB-Lite), counted
  from an insertion of 310 ps at SS. It may change at that edge but not before it
  (a minimum delay of 0), with the hold slack above as the margin.
* An output can be taken by the neighbour up to the port delay before the next
  edge, so the neighbour's wire and setup time together must fit in 360 ps (MAC),
  400 ps (PCS) or 1.0 ns (AHB-Lite). The neighbour must need no hold time beyond
  its own wire delay (a minimum output delay of 0).
* Each input is timed as if a ``BUFx4_ASAP7_75t_L`` drove it, and each output
  with a load of 5 fF. A neighbour that drives more weakly, or loads an output
  more, must take the difference out of its own budget.

The transfer rules are given in the document "Balonne-LLR interface". The ones
that a neighbour most often gets wrong are these:

* MAC transmit: a beat moves when ``mac_tx_valid`` and ``mac_tx_ready`` are both
  high, and a codeword is ten beats on consecutive cycles. Once the block has
  taken a first beat it keeps ready high for the other nine (section "MAC
  transmit").
* MAC receive: there is no backpressure. The MAC must take every beat that comes
  with ``mac_rx_valid`` (section "MAC receive").
* PCS transmit: ``pcs_tx_ready`` has a ready latency of eight cycles, and the PCS
  must take all ten beats of a codeword that has started (section "PCS
  transmit").
* PCS receive: the PCS sends whole codewords, ten beats on consecutive cycles with
  ``pcs_rx_valid`` high and ``pcs_rx_start`` on beat 0, with gaps only between
  codewords. The tag and ``pcs_rx_uncorrectable`` are sampled on beat 0 and must
  be held over the codeword. There is no backpressure (section "PCS receive").
* AHB-Lite: the slave never inserts a wait state and always answers OKAY. The
  fabric releases ``ahb_hresetn`` synchronously to hclk, since the block uses it
  as a synchronous reset (section "AHB-Lite", and the specification, section
  "Resets").
* Resets: ``mac_tx_ready``, ``mac_rx_valid``, ``mac_rx_start``, ``pcs_tx_valid``
  and ``pcs_tx_start`` are low from the first clk_port edge of a port reset
  (section "Clocks, resets and scan"). After the release, ready stays
  low until the link is up, and a PCS codeword that began during the reset is
  ignored to its end (section "Where requests meet").

Assumptions
===========

The constraints and the report assume:

* a setup uncertainty of 25 ps on clk_port and 50 ps on hclk, and a hold
  uncertainty of 8 ps on both,
* an on-chip variation of 5%, as early and late derates of 0.95 and 1.05 on every
  cell and net delay,
* a derate of 10% each way on the macros (``fakeram7_256x256``), which have a
  typical-only timing view,
* the slow corner at 0.63 V and 100 C and the fast corner at 0.77 V and 0 C, with
  the kit's one set of extraction rules at both, from sign-off's extracted
  parasitics,
* propagated clocks, so that each register sees its own clock arrival.

Every figure on a path through a macro rests on that typical-only view and is an
estimate until a characterized model exists. No port path passes through a macro,
so the port figures above do not depend on it.

Not covered here: the typical corner, the shift mode (whose scan ports have a
quarter of scan_clk on each side and far more slack), and the flat timing of the
NIC with the real MAC and PCS, which is the proof of the 310 ps assumption at both
corners.
