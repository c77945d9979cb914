=====================
Balonne-LLR interface
=====================

Balonne-LLR takes codewords from the MAC on its west edge and sends them to the PCS
on its east edge, and in the other direction takes codewords from the PCS and
delivers data codewords to the MAC. An AHB-Lite slave on the fabric clock, an
interrupt, and the clock, reset and test pins sit on the south edge. This document
gives what can be seen at those pins. The codeword format, the tag encoding and the
retry rules are in the specification, section "Codewords, groups and sets".

Interfaces
==========

==============  ===========================  ========  ==================================
Interface       Edge                         Clock     Input and output delay (func)
==============  ===========================  ========  ==================================
MAC transmit    west, north half             clk_port  360 ps
MAC receive     west, south half             clk_port  360 ps
PCS transmit    east, north half             clk_port  400 ps
PCS receive     east, south half             clk_port  400 ps
AHB-Lite, irq   south                        hclk      1.0 ns
clocks, resets  south                        none
scan            south                        scan_clk  25% of the scan_clk period (shift)
==============  ===========================  ========  ==================================

Port delays count from the mean clock arrival at the block's registers. The MAC and
PCS trees are built to the same insertion delay as the block, as the specification
says in section "Clock trunk".

Ports
=====

======================  ===  =====  ========  ==============================================
Name                    Dir  Width  Clock     Meaning
======================  ===  =====  ========  ==============================================
mac_tx_data             in   512    clk_port  beat from the MAC. Beat 9 [31:0] is ignored.
mac_tx_start            in   1      clk_port  first beat of a codeword
mac_tx_valid            in   1      clk_port  a beat is offered
mac_tx_ready            out  1      clk_port  the block takes the offered beat
mac_rx_data             out  512    clk_port  delivered beat. Beat 9 [31:0] holds the received CRC.
mac_rx_tag              out  20     clk_port  tag of the delivered codeword (data position code)
mac_rx_start            out  1      clk_port  beat 0 of a delivered codeword
mac_rx_valid            out  1      clk_port  a delivered beat is present
pcs_tx_data             out  512    clk_port  beat to the PCS, zero between codewords
pcs_tx_tag              out  20     clk_port  tag of the codeword being sent
pcs_tx_start            out  1      clk_port  beat 0 of a codeword
pcs_tx_valid            out  1      clk_port  a beat is present
pcs_tx_ready            in   1      clk_port  the PCS can take a codeword that starts 8 cycles later
pcs_rx_data             in   512    clk_port  beat from the PCS
pcs_rx_tag              in   20     clk_port  tag of the received codeword, sampled on beat 0
pcs_rx_start            in   1      clk_port  beat 0 of a codeword
pcs_rx_valid            in   1      clk_port  a beat is present
pcs_rx_uncorrectable    in   1      clk_port  the decoder could not correct the codeword, sampled on beat 0
ahb_hresetn             in   1      hclk      register block reset, active low, released synchronously
ahb_hsel                in   1      hclk      slave select
ahb_haddr               in   12     hclk      byte address. Bits [11:2] select the register.
ahb_htrans              in   2      hclk      transfer type. NONSEQ and SEQ are taken.
ahb_hwrite              in   1      hclk      write transfer
ahb_hsize               in   3      hclk      ignored, every access is a word access
ahb_hwdata              in   32     hclk      write data, in the data phase
ahb_hready              in   1      hclk      the previous transfer has completed
ahb_hreadyout           out  1      hclk      always 1 (no wait states)
ahb_hresp               out  1      hclk      always 0 (OKAY)
ahb_hrdata              out  32     hclk      read data, in the data phase
irq                     out  1      hclk      interrupt, high while IRQ_STATUS AND IRQ_ENABLE is not zero
clk_port                in   1      none      port clock, 1.125 GHz
hclk                    in   1      none      fabric clock, 500 MHz, asynchronous to clk_port
scan_clk                in   1      none      scan shift clock, 100 MHz
port_rst_n              in   1      none      clk_port reset, active low, asserted asynchronously
scan_mode               in   1      none      1 selects scan_clk at both clock roots. 0 in func.
scan_en                 in   1      scan_clk  1 shifts the chains and opens every clock gate. 0 in func.
scan_in                 in   16     scan_clk  chain inputs
scan_out                out  16     scan_clk  chain outputs
======================  ===  =====  ========  ==============================================

Port rules
==========

MAC transmit
------------

A beat transfers in a cycle where ``mac_tx_valid`` and ``mac_tx_ready`` are both high.
A codeword begins with a transfer that has ``mac_tx_start`` high. Its nine further
beats must follow on the next nine cycles with ``mac_tx_valid`` high and
``mac_tx_start`` low. Once the block has taken a first beat it keeps
``mac_tx_ready`` high for the next nine cycles, so ready falls only between
codewords. The MAC may hold a first beat with ``mac_tx_valid`` high until ready
rises. A beat that transfers with ``mac_tx_start`` low while no codeword is open is
discarded. A gap or a second start inside a codeword breaks the rules of this
port, and the testbench asserts against it.

``mac_tx_ready`` is low while any of the following holds:

* the clk_port logic is in reset,
* the restart handshake has not completed (the link is not up),
* transmit is disabled,
* a parity, replay, filler or control codeword uses the output,
* the replay buffer has no free slot.

PCS transmit
------------

A codeword goes out as ten beats on consecutive cycles with ``pcs_tx_valid`` high,
``pcs_tx_start`` high on beat 0 and ``pcs_tx_tag`` valid and constant on all ten
beats. ``pcs_tx_ready`` has a ready latency of eight cycles. The block starts a
codeword in cycle t only if ``pcs_tx_ready`` was high in cycle t - 8, and a codeword
once started always completes, so the PCS must take all ten beats. Between codewords
``pcs_tx_valid`` is low and ``pcs_tx_data`` is zero.

PCS receive
-----------

The receive port has no backpressure. A codeword arrives as ten beats on consecutive
cycles with ``pcs_rx_valid`` high and ``pcs_rx_start`` high on beat 0. Gaps are
allowed only between codewords, and the testbench asserts this. ``pcs_rx_tag`` and
``pcs_rx_uncorrectable`` are sampled on beat 0, and the PCS holds them constant
over the codeword. A codeword with the flag set is an erasure, its tag is not
trusted and none of its beats is written. Beats with ``pcs_rx_valid`` high outside
a codeword (no start seen since the last complete codeword) are ignored.

MAC receive
-----------

Only data codewords are delivered, in sequence order and each once, except that
after a peer's restart some codewords may be delivered again (specification,
section "Restart"). Each goes out as ten beats on consecutive cycles with
``mac_rx_valid`` high, ``mac_rx_start`` high on beat 0 and ``mac_rx_tag`` constant
on all ten beats. The port has no backpressure. Between codewords ``mac_rx_valid``
is low and the data are don't care. The latency from ``pcs_rx`` to ``mac_rx`` is
given in the specification, section "Receive latency".

AHB-Lite
--------

The slave inserts no wait states, so ``ahb_hreadyout`` is always 1, and every
response is OKAY (``ahb_hresp`` = 0). A transfer is taken in a cycle where ``ahb_hsel``, ``ahb_hready`` and
``ahb_htrans[1]`` are high. All registers are 32 bits wide at word addresses, and
``ahb_hsize`` and ``ahb_haddr[1:0]`` are ignored. A write takes effect at the end of
its data phase. Read data are driven in the data phase and reflect every write
that completed before it, so a read straight after a write to the same address
returns the new value. Unmapped addresses read 0 and ignore writes, and writes to
read-only registers are ignored.

Interrupt
---------

``irq`` is a level in the hclk domain. It is high while any bit is set in both
IRQ_STATUS and IRQ_ENABLE, and follows a change of either register by the next
hclk cycle.

Clocks, resets and scan
-----------------------

``port_rst_n`` puts the clk_port logic into reset at once, and it must be held low
for at least 16 clk_port cycles. ``mac_tx_ready``,
``mac_rx_valid``, ``mac_rx_start``, ``pcs_tx_valid`` and ``pcs_tx_start`` are low
from the first clk_port edge of the reset on (release 1.1 left ``mac_rx_start``
unknown for the first cycles in a four-state simulation). The reset ends two
clk_port edges after the pin is sampled high (three if the first sample is
metastable), and only then does the block take anything on its MAC and PCS ports.
``ahb_hresetn`` is sampled on hclk and ends with the first hclk edge at which it is
high. In functional mode ``scan_mode`` and ``scan_en`` are 0. In shift mode both are
1, every flop shifts on scan_clk and the regional gates are open.

Registers
=========

All registers are in the hclk domain. Addresses are byte addresses.

=======  ==============  ======  ==========  =========================================================
Address  Name            Access  Reset       Fields
=======  ==============  ======  ==========  =========================================================
0x000    ID              RO      0x4C4C5201  constant
0x004    CONTROL         RW      0           [0] tx_enable, [1] rx_enable, [2] repair_enable
0x008    STATUS          RO      live        [0] port_reset, [1] link_up, [2] restarting, [3] waiting
0x00C    IRQ_STATUS      W1C     0           [0] nak_sent, [1] nak_received, [2] rebuild_failed,
                                             [3] sequence_error, [4] peer_restart, [5] overflow
0x010    IRQ_ENABLE      RW      0           [5:0], one enable per IRQ_STATUS bit
0x014    FIRST_SET       RW      0           [8:0] set number of the first transmit sequence after a clk_port reset
0x018    FILLER_TIMEOUT  RW      32          [7:0] cycles of MAC silence before fillers close an open set (specification, section "Fillers")
0x01C    REPLAY_TIMEOUT  RW      2048        [15:0] cycles without acknowledge progress before the sender replays. Any value can be used,
                                             0 included. A replay that the timer asked for is not asked for again until it has
                                             started or the acknowledge has moved, and the timer restarts no replay before a started
                                             replay has sent a parity codeword.
0x040    TX_CODEWORDS    RO      0           numbered codewords started on ``pcs_tx`` (replays included)
0x044    RX_CODEWORDS    RO      0           codewords that began on ``pcs_rx`` (all kinds)
0x048    RX_ERASURES     RO      0           received codewords erased (flag, CRC miss or tag error)
0x04C    REPAIRS         RO      0           successful rebuilds, rebuilt fillers included
0x050    REPAIR_FAILS    RO      0           failed rebuilds
0x054    NAKS_SENT       RO      0           NAKs raised by the receiver (nak_count increments)
0x058    NAKS_RECEIVED   RO      0           new NAK counts taken from the peer
0x05C    REPLAYS         RO      0           replays asked for by a new NAK count or by the replay timer (not after a peer restart),
                                             each counted when asked for, also one that an acknowledge leaves with nothing to send.
                                             A timer expiry that restarts a replay asked for by a NAK before any of its codewords
                                             has gone counts as well.
0x060    DELIVERED       RO      0           data codewords delivered to the MAC
=======  ==============  ======  ==========  =========================================================

Unused bits read 0. The bits of the ID register spell "LLR" and a version of 1.

Settings
--------

CONTROL, FIRST_SET, FILLER_TIMEOUT and REPLAY_TIMEOUT are the settings. The three
enables reach clk_port through two-flop synchronizers, and the clk_port logic
samples them at these points:

* tx_enable when the scheduler chooses the next codeword at a boundary,
* rx_enable when beat 0 of a codeword is in the receive input register,
* repair_enable when a group is judged.

An enable reaches clk_port up to three clk_port cycles after the hclk edge that
ends the write's data phase.

A write of one of the multi-bit settings marks the three words pending, and a read
returns the new value at once. In the next hclk cycle in which no capture is in
flight, the register block copies all three words into a staged copy and flips a
toggle. The toggle crosses to clk_port through a two-flop synchronizer, clk_port
takes the staged copy whole, and the toggle comes back as the acknowledge through a
second synchronizer. The staged copy does not change from the flip until the
acknowledge is back, so clk_port never sees half of a new value. Writes that
complete while a capture is in flight are staged together after it.

A write to an idle crossing is staged one hclk cycle after its data phase ends,
and clk_port takes it at the third to fifth clk_port edge after that. The
synchronizer takes two edges, or three when it samples the toggle as it changes,
and the capture takes one more, or two when the repair region's clock is stopped
and ``regs_wake`` has to open its gate. A write that meets a capture in flight
waits for it. Its acknowledge lets the next staging follow within four hclk
cycles of that capture, and clk_port takes the write at the third to fifth
clk_port edge after the staging. Every write of a multi-bit setting therefore
reaches clk_port within 17 ns (ten clk_port cycles and four hclk cycles) of the
end of its data phase.

An hclk reset marks the settings pending as well, so clk_port takes the reset
values. The reset clears the toggle, which can withdraw a flip that clk_port has
not acknowledged yet, so nothing is staged before the sixth hclk edge after the
last edge of the reset. The reset values, or a write in the first cycle after the
reset, reach clk_port within 17 ns of that last edge. The clk_port copies of the
settings are not cleared by the clk_port reset, so the port comes out of reset with
the register block's values.

The restart epoch and its confirmed flag (specification, section "Restart") are
kept through the clk_port reset as well. Once ``ahb_hresetn`` has been low for an
hclk edge and then three clk_port edges while ``port_rst_n`` is low, as at
power-up, the epoch is cleared to 0, unconfirmed. The clear lasts while both
conditions hold, and the quiet time then runs for 4,095 clk_port cycles. It thus
ends 4,095 cycles after the earlier of two edges: the third clk_port edge after
the hclk edge that first samples ``ahb_hresetn`` high, and the end of the clk_port
reset. In that time the port takes no restart answer, so the link comes up no
earlier than that after a reset of both domains. A port reset alone keeps the epoch: it flips
the epoch if the handshake had completed, and marks it unconfirmed if the port
was still restarting and had announced since the reset before. An unconfirmed
epoch costs one more answer from the far end before the link is up.

FIRST_SET is read only when a clk_port reset ends. Software writes it before it
releases ``port_rst_n``, or resets the port after writing it. Its value times the
set length gives the first transmit sequence, and values of 7,344 divided by the set
length or more (272 at D = 3, 408 at D = 2) act as 0.

Status and interrupts
---------------------

The STATUS bits come through synchronizers and lag the clk_port state by up to
three hclk cycles. They mean:

* port_reset: the clk_port logic is in reset,
* link_up: the restart handshake has completed in both directions,
* restarting: this block was reset and its restart has not yet been answered
  (also 1 while the clk_port logic is in reset),
* waiting: the receiver waits for a replay.

Each IRQ_STATUS bit is set by its event and cleared by writing 1 to it. The events
cross from clk_port with the counter copy (section "Counters"), and an event in the
last few nanoseconds before a clk_port reset can be lost. The events are:

* nak_sent: the receiver raised a NAK,
* nak_received: the sender took a new NAK count from the peer,
* rebuild_failed: a rebuilt codeword matched neither its data nor its filler CRC,
* sequence_error: a good arrival inside the receive window showed more lost
  sequences than arrivals that were not good,
* peer_restart: the peer announced a restart while this block was not restarting,
* overflow: a good arrival after the last good sequence fell outside the receive
  window. A peer that keeps the admission rule causes it when losses come in
  consecutive sets (specification, section "Slot occupancy"). A parity that is
  counted, not received, outside the window raises its NAK without setting this
  bit.

Counters
--------

The counters read as 32-bit counts that wrap and are cleared by the clk_port
reset. In clk_port they run as 12-bit counters, and the register block extends
them to 32 bits in hclk. A four-phase request and acknowledge handshake runs all
the time and copies the counters one at a time, in turn, so each counter is copied
at least every 240 ns. 4,096 events take at least 3.6 us, so every copy adds the
exact number of events since the last one. A read returns the last completed copy
of its counter, which is never torn and is at most about 0.3 us old.

An hclk reset clears the copies. Each counter then counts again from 0, starting
at its next copy, which follows within 0.3 us of the release, and events between
the release and that copy are not counted. When the clk_port reset ends after the
hclk reset, the counters count from the clk_port reset instead. A testbench that
compares counts waits 1 us after the last event.

Where requests meet
===================

The table gives the outcome wherever two requests meet on one address, port or
resource. "The order is free" means that either outcome is correct and a test
must accept both.

.. list-table::
   :header-rows: 1
   :widths: 30 70

   * - Case
     - Outcome
   * - A new NAK count arrives, or the replay timer expires, while the last
       numbered codeword sent lies in the control-free span (set index 7D to
       9D - 2)
     - The set is finished first. Its remaining data positions go as fillers, then
       its D parity codewords, and the replay from the acknowledge point follows the
       last parity (specification, section "Replay").
   * - A new NAK count arrives during a replay
     - The codeword in progress completes and the replay starts again from the
       new acknowledge point at the next boundary. NAKS_RECEIVED and REPLAYS
       both count it.
   * - A control codeword repeats a NAK count already acted on
     - No replay. Its acknowledge is taken as usual.
   * - A new NAK count arrives whose acknowledge lies outside the start of the
       oldest held set (the base that this block sends) to the next sequence
     - No replay. NAKS_RECEIVED counts it and nak_received is set, and an open set
       in the control-free span is still finished with fillers and its parity
       codewords.
   * - A control codeword is requested at a boundary that does not admit one
     - The request waits and merges with later ones. The control codeword goes at
       the first boundary that admits one, after the set's last parity, and
       numbered codewords go on meanwhile.
   * - A control codeword and a replay, parity, filler or MAC codeword are ready
       at one boundary that admits control
     - The control codeword goes first, then the others in the order of the
       specification, section "Scheduler".
   * - An acknowledge arrives while a replay runs or waits to start
     - It is taken if it lies between the oldest unacknowledged sequence and the
       next sequence, and frees the sets it passes. The replay timer restarts. If
       it lies after the replay point, the replay goes on from the acknowledge
       point, and no codeword before it is sent again. If it equals the next
       sequence, the replay ends.
   * - An acknowledge outside that range arrives
     - Ignored. The acknowledge never moves backwards.
   * - A counter is read while it increments
     - The read returns the value before or after the increment, and the order is
       free. It never returns a mix of the two.
   * - An enable is written while a codeword is on the port
     - The codeword completes unchanged. The new value applies from the first
       sampling point after it has crossed. A sampling point within the crossing
       time may see either value, and the order is free. With tx_enable = 0 no new
       MAC codeword is taken, and an open set is closed with fillers and its
       parity codewords, while control codewords and replays go on. With
       rx_enable = 0 numbered arrivals are dropped from the next codeword start
       on, and a NAK follows when receive is enabled again.
   * - An AHB access while the clk_port logic is in reset
     - The access completes without wait. A read of STATUS shows port_reset = 1,
       and counters read their last copies from before the reset. A write is
       stored and applies when the clk_port reset ends.
   * - An AHB transfer in the first cycle after ``ahb_hresetn`` rises
     - Taken like any other transfer.
   * - An AHB transfer while ``ahb_hresetn`` is low
     - Ignored. ``ahb_hrdata`` is 0.
   * - A MAC codeword is offered right after ``port_rst_n`` rises
     - ``mac_tx_ready`` stays low until the link is up. The first beat offered while
       ready is high is taken.
   * - A PCS codeword begins while the clk_port logic is in reset
     - It is ignored to its end. The first codeword whose beat 0 comes after the
       reset has ended is received.
   * - FIRST_SET is written while the port runs
     - The running sequence is not changed. The value is used when the next clk_port
       reset ends. A write that completes less than 17 ns before ``port_rst_n``
       rises may or may not be used, and the order is free.
   * - An IRQ event arrives in the hclk cycle in which software writes 1 to its bit
     - The bit stays set.
   * - A replayed codeword arrives while the receiver waits
     - Only a good numbered codeword with the awaited sequence X is written, and it
       ends the wait. Every other arrival is dropped without a write. All arrivals
       count in RX_CODEWORDS, and erased ones in RX_ERASURES.
   * - An arrival claims a slot that is still held (beyond the receive window)
     - Nothing is written. A good arrival raises a NAK and the overflow interrupt.
       An arrival that was not good counts as an erasure.
   * - An arrival claims a slot that is already good (a replayed copy)
     - Nothing is written and the held codeword is kept. The arrival counts as good
       for the sequence tracking.
   * - An arrival claims a slot whose rebuild is queued or running
     - Nothing is written and the arrival counts as an erasure. The rebuild goes on.
   * - A good replayed copy arrives for a member whose rebuild is queued or running
       and its claim was accepted before the group was judged
     - The good verdict marks the slot good and cancels the rebuild.
   * - A reader read, an arrival write and a repair access meet on one bank in one
       cycle
     - The reader goes first, then the arrival write from the bank's write buffer,
       then the repair access, each in the next free cycle of that bank.
   * - The peer announces a restart during a replay
     - The codeword in progress completes and the replay stops. The receive state is
       set from the peer's base and nothing is sent but control codewords until the
       peer clears its restart. The sender then replays from the start of its
       oldest held set.
   * - The peer announces a restart while the receiver waits for a replay
     - The wait ends. The receive state is set from the peer's base.
   * - A NAK is raised while R waits on the slot that F holds (R = F + 51, a peer
       that breaks the admission rule)
     - The NAK names X = R. F moves on to its limit during the wait, so the
       replayed X is taken and the wait ends without a restart (specification,
       section "Resolve point and delivery"). STATUS.waiting reads 1 until then.
   * - Both blocks are reset together
     - Each answers the other's restart, and both links come up (specification,
       section "Restart").
   * - Two reasons for a NAK come in one cycle
     - One NAK is raised and nak_count grows by one.
