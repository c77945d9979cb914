==================================================
Fourth pass: the frozen outline and the hold cells
==================================================

The fourth pass took the layout of 8f5ee12, which was signed off, back to the
outline fixed at RTL freeze, looked for the cause of its 10,482 hold buffers,
fixed the second NAK after a wait in the RTL, and closed again. Each run below
built the flow from a clean build folder on 8 threads. Slack figures are
sign-off's, with its extracted parasitics, unless a line says otherwise.

Hold buffers on 8f5ee12
=======================

Before any change we broke the hold buffers of 8f5ee12 down by mode and path
class with the cell check (``make check-cells``). A buffer counts in the mode
whose hold repair put it there, and in the class of the worst path through it::

  hold buffers by path                              func  shift  total
  hold buffers by path   scan hop between regions      0   3556   3556
  hold buffers by path   scan hop inside a region      0    171    171
  hold buffers by path   data between regions        271    211    482
  hold buffers by path   data inside a region         18      0     18
  hold buffers by path   macro input                1751      0   1751
  hold buffers by path   port                       4161    343   4504

Two causes stood out. The chains were cut in stripes across the seven regional
trees, so 3,556 buffers sat on shift hops between trees whose arrivals differ by
up to 40 ps. And the 343 shift buffers on ports were the scan inputs, which took
18 to 27 buffers each: the tree stage and the ECO read the shift constraints
before the shift scenes existed, so the scan inputs started at time 0 instead of
at scan_clk's mean arrival. Those scan input paths were also the 15 worst setup
paths at SS, which is why setup fell to +21.0 ps on 8f5ee12. The worst functional
path had +102 ps.

The port class is the MAC and PCS inputs. Their minimum input delay is 0 from a
register at the mean clock arrival, and with the 5% derate on both sides of
about 290 ps of insertion, plus the hold uncertainty, each input bit needs about
55 ps of delay, which is four buffers. The macro inputs need the fakeram model's
hold time at every corner. Neither class has a cause in the layout, so neither
was changed.

Fixes and their runs
====================

=======  ==========================================================  =======  =====  ============
Commit   Change                                                      Setup    Hold   Hold buffers
=======  ==========================================================  =======  =====  ============
8f5ee12  signed off, outline sized from the netlist                  +21.0    +6.9   10,482
55a6638  outline fixed at the freeze figures                         +52.7    n/r    n/r
b4f1826  shift constraints read again once the shift scenes exist    n/r      n/r    9,710
b4e65f3  chains stitched inside each regional gate, lockup latches   +81.9    +7.1   5,464
601fe05  acknowledge fix in the RTL (about 100 more flops)           +117.4   +6.8   7,116
ef043a0  tree clusters of 50 um instead of 100                       +106.5   +6.0   6,607
df35761  clk_port and hclk share the 16 chains                       +81.7    +6.7   7,144
9b20a3e  soft blockages at the foot of the channels between macros   +94.3    +6.6   6,975
=======  ==========================================================  =======  =====  ============

Setup at SS and hold at FF in ps, from partial sign-off runs (slack and
electrical) on each layout. "n/r" marks a figure that was not read on that run.
The count on b4f1826 is from its tree stage.

On 601fe05 the clock check read 285.5 to 349.6 ps of insertion at SS with the
project's own extraction, which runs about 3 ps below sign-off's, so the latest
sinks stood at the window's edge. They were replay bank 0 hold registers along the
north edge, 907 sinks over 340 ps, at the end of long leaf wires from clusters of
up to 100 um. With clusters of 50 um (ef043a0) the range became 289.0 to 342.6 ps
and the skew fell from 64.2 to 53.6 ps. A maximum skew of 30 ps for the tree
builder, tried before it, changed nothing.

The acknowledge fix added about 100 clk_port flops, 12,068 in all. Fifteen chains
of at most 800 can't hold them beside the hclk chain of 500, and on ef043a0 the
chains held 805 flops and the floorplan check failed on all fifteen. Only the
chain count, the length limit and the rule that a chain stays in one domain
together had no solution, so the two domains now share the 16 chains (785 or 786
flops each). Chain 15 holds 285 flops of the replay bank 0 tree and then the 500
hclk flops, behind a lockup latch. In shift both roots pass scan_clk, and the
scan shift check passes on every chain.

Run of make signoff on df35761
==============================

``make signoff SIGNOFF_ARGS=--record`` on the layout of df35761 (working tree of
8f37940, whose later changes touch no input of the layout) took 86 minutes and
ended SIGNOFF FAIL with 29 checks passed and one failed::

  ERROR faults       7 of 8 items passed, 52 s
          error routing_layers_m4: the command fails without the fault: make[1]: *** [flow/checks.mk:135: check-congestion] Error 1
  SIGNOFF FAIL balonne_llr (not signed off): 29 passed; failed: faults; not applicable: frozen, antenna, levels, record

The faults check plants each fault of the project's own checks in a copy of the
build, and the congestion check already failed on the clean copy::

  congested GCell edges: 146 in all, 2 over the macro rows
  worst overflow over the macro rows: 1
  congestion check: FAIL: overflow 1 over the macro rows

The placed database of ef043a0 had 4 congested edges and none over the rows, so
the new chains had moved the placement. The congested edges lay in the die margin
under the south macro row, between x = 90 and 130 um, on nets of group buffer
logic that the placer had put at the foot of the channels between the macros, at
y = 3 to 6 um, and that joined cells 100 um apart. Ordering the trees by distance
across both domains, or starting with hclk, left 118 and 155 congested edges and
an overflow of 2 and 3. Soft placement blockages over the channel mouths cure the
cause: over the first 10 um they gave 770 congested edges and still an overflow of
3, and over the first 20 um (9b20a3e) 122 edges and none over the rows. The same
run passed every other check, so its record stands as ``runs/signoff.csv``: the
record check allows 2% of each figure, and 2% of the period on a slack.

Worst setup paths
=================

``make worst-paths`` classes the 20 worst clk_port setup paths at SS on the
signed-off layout, reading sign-off's parasitics. On 9b20a3e all 20 are logic.
The worst (+94.3 ps, as sign-off's slack check) run from the repair engine's bank 1
registers into its CRC terms, 11 to 18 levels with 27 to 48 ps of wire over 90 to
185 um. The rest are the checker's 13-bit sequence compares (free limit, claim
window) and the framer's acknowledge point, 17 to 21 levels with about 5 ps of
wire::

  rank slack_ps class  levels cell_ps wire_ps span_um  start -> end
  1      +94.3 logic       15   656.3    35.1    98.5  u_repair_engine.bank[1].returned[3] -> u_repair_engine.u_crc.term[4]
  3     +102.5 logic       11   618.1    27.0   109.9  u_repair_engine.bank[1].acc[391] -> u_repair_engine.u_crc.term[7]
  4     +105.6 logic       18   618.7     6.6    23.6  u_rx_checker.hold_seq[0] -> u_rx_checker.prep_after_good[10]
  5     +106.8 logic       11   583.0    31.5   184.6  u_repair_engine.bank[1].acc[68] -> u_repair_engine.u_crc.term[12]
  11    +116.4 logic       21   639.7     5.4    28.4  u_rx_checker.judge_seq[8] -> u_rx_checker.free_limit[2]
  17    +117.6 logic       17   604.4     8.3    53.4  u_tx_framer.ack_seq[5] -> u_tx_framer.last_index[3]

None crosses a macro row, starts at a macro or ends at a clock gate enable or a
port. What limits the margin is the depth of the sequence arithmetic and of the
CRC of a rebuilt codeword, whose bank 1 inputs sit up to 185 um from the CRC in the
repair region; the layout adds at most 48 ps of wire to it. On ef043a0, before
the channel blockages moved the repair logic, the 20 worst were all sequence
compares at +106.5 to +117.7 ps. The targets, uncertainty and derates are as
specified, and no path was changed for margin.
