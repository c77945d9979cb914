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

Every figure below comes from the layout of release 1.7 (commit 077988c), a run
of the flow from release 1.7's RTL with the spare cells placed on its routed
layout, and from the parasitics that sign-off extracted on it. They were taken by
the port timing report (``make port-timing`` on release 1.7's layout), which times
the layout one corner a session, as sign-off does.

Clock arrival at the port registers
===================================

The MAC and PCS trees are built to an insertion delay of 310 ps at the slow
corner, and the cross-block paths assume that the block's tree arrives there too.
The flow aims the block's tree at a mean late arrival of 318 ps at its registers,
on a wire estimate that reads up to 20 ps later than the routed layout, so that
the latest sinks stay inside the 350 ps ceiling. Its port registers came out about
21 ps (MAC) and 14 ps (PCS) earlier than 310 ps on average. An arrival here is the
midpoint between the early and the late arrival (5% derate each way), which is the
tree's delay without derates. The clock check quotes the late arrival over every
clock sink instead, a mean of 316.1 ps at SS (``make check-clock`` on release
1.7's routed layout before the spare cells).

At the fast corner no figure of the MAC and PCS trees exists. We take them to
shrink in the same proportion as the block's own tree, whose mean arrival falls
from 294.4 ps at SS to 192.2 ps at FF, so the neighbours' insertion at FF is taken
as 310 x 192.2 / 294.4 = 202.4 ps.

The table gives the arrival at every register that a MAC or a PCS port reaches:

==========  =========  ======================  ==========  ======================  ==========
Side        Registers  SS least / mean / most  SS vs 310   FF least / mean / most  FF vs 202.4
==========  =========  ======================  ==========  ======================  ==========
MAC         1,049      282.6 / 289.4 / 301.5   -20.6 ps    185.3 / 190.8 / 197.3   -11.6 ps
PCS         1,070      287.1 / 295.7 / 305.1   -14.3 ps    184.0 / 192.9 / 199.4   -9.5 ps
==========  =========  ======================  ==========  ======================  ==========

Times in ps. A port register that is clocked early has less time for an input
path and more for an output path. At nominal delays the MAC inputs therefore lose
about 21 ps of their share of the period at SS and the MAC outputs gain as much,
and the PCS ports lose or gain about 14 ps. Hold goes the other way. At FF the
block's input registers have about 12 ps (MAC) and 10 ps (PCS) more hold margin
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
hold checks, both derated. On release 1.7 the constraints chose:

========  ======  =================================================  =====  =====  =====
Clock     Corner  Register                                           Mean   Early  Late
========  ======  =================================================  =====  =====  =====
clk_port  SS      ``u_rx_checker.in_data[200]$_DFF_P_``              294.4  271.5  317.3
clk_port  FF      ``u_rx_checker.prep_next_seq[6]$_DFFE_PP_``        192.2  178.2  206.1
hclk      SS      ``u_ahb_regs.last_seen[96]$_DFFE_PP_``             158.4  145.4  171.3
hclk      FF      ``u_ahb_regs.counter_copy[281]$_SDFFE_PP0P_``      104.0   96.3  111.8
========  ======  =================================================  =====  =====  =====

Times in ps. Each register's midpoint lies within 0.01 ps of the mean. Both
clk_port registers are clocked through the port clock mux (``u_mux_port.u_mux``),
the trunk buffer ``clk_trunk12085`` and the hub buffer ``clk_hub12086``, as the
trunk has no delay buffer on this layout. Below the hub both take the branch
buffer ``clk_branch_u_gate_checker12090``, the checker's regional gate
(``u_gate_checker.u_icg``), the delay buffer below that gate
(``clk_pad_u_gate_checker_012099``) and the gate's tree, down to the leaf buffers
``clkbuf_leaf_49__014692_`` (``in_data[200]``) and ``clkbuf_leaf_21__014692_``
(``prep_next_seq[6]``). The two hclk registers sit on the ungated tree below the
fabric clock mux (``u_mux_fabric.u_mux``), on the leaf buffers
``clkbuf_leaf_3__014687_`` (``last_seen[96]``) and ``clkbuf_leaf_11__014687_``
(``counter_copy[281]``).

In setup at SS sign-off's figures therefore count the neighbour's clock from
317.3 ps, 7.3 ps later than the 310 ps to which its tree is built. In hold they
count it from 271.5 ps at SS and 178.2 ps at FF, well before a neighbour at 310 ps
or 202.4 ps. The next section gives the slack both ways: against the
reference register, which is what sign-off judged, and against an ideal
neighbour clock at 310 ps (SS) or 202.4 ps (FF) with the same uncertainty.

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
     - Hold slack at FF, reference / 202.4 ps
   * - MAC transmit, in
     - ``mac_tx_data``, ``mac_tx_start``, ``mac_tx_valid``
     - 360
     - 503.9
     - +223.6 / +230.9
     - +25.0 / +49.2
   * - MAC transmit, out
     - ``mac_tx_ready``
     - 360
     - 503.9
     - +300.5 / +293.2
     - +85.7 / +61.6
   * - MAC receive, out
     - ``mac_rx_data``, ``mac_rx_tag``, ``mac_rx_start``, ``mac_rx_valid``
     - 360
     - 503.9
     - +142.0 / +134.7
     - +50.9 / +26.7
   * - PCS transmit, out
     - ``pcs_tx_data``, ``pcs_tx_tag``, ``pcs_tx_start``, ``pcs_tx_valid``
     - 400
     - 463.9
     - +150.3 / +143.0
     - +43.4 / +19.2
   * - PCS transmit, in
     - ``pcs_tx_ready``
     - 400
     - 463.9
     - +153.1 / +160.5
     - +75.9 / +100.0
   * - PCS receive, in
     - ``pcs_rx_data``, ``pcs_rx_tag``, ``pcs_rx_start``, ``pcs_rx_valid``,
       ``pcs_rx_uncorrectable``
     - 400
     - 463.9
     - +259.5 / +266.8
     - +8.6 / +32.8
   * - AHB-Lite, in
     - ``ahb_hresetn``, ``ahb_hsel``, ``ahb_haddr``, ``ahb_htrans``, ``ahb_hwrite``,
       ``ahb_hsize``, ``ahb_hwdata``, ``ahb_hready``
     - 1000
     - 950
     - +578.8
     - +34.1
   * - AHB-Lite, out
     - ``ahb_hreadyout``, ``ahb_hresp``, ``ahb_hrdata``
     - 1000
     - 950
     - +458.1
     - +98.0
   * - Interrupt
     - ``irq``
     - 1000
     - 950
     - +610.8
     - +114.4

Times in ps. The AHB-Lite and interrupt ports are on hclk, whose tree belongs to
the block alone, so they have no second figure. The worst ports are
``mac_rx_data[135]`` and ``pcs_tx_tag[11]`` in setup, and ``pcs_rx_data[27]`` and
``mac_tx_data[368]`` in hold. ``ahb_haddr[1:0]``, ``ahb_htrans[0]``, ``ahb_hsize``
and ``ahb_hwdata[31:16]`` are read by nothing, and
``ahb_hreadyout`` and ``ahb_hresp`` are constant, so these ports carry no path.

With the neighbours' trees at 310 ps and 202.4 ps every port keeps positive
slack. Against them the smallest margin on clk_port is the output hold at FF
(+26.7 ps on ``mac_rx_data[25]`` and +19.2 ps on ``pcs_tx_data[180]``), because the
neighbour's registers are then clocked after the block's reference register.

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
