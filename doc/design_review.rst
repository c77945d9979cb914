=============
Design review
=============

The plan was reviewed before design work began, from the requirements and the plan
alone. The review worked concrete cases through the plan step by step, recomputed
its budgets, and kept only faults that it could show with a failing case. Each row
below gives that case, its severity, the fix now in the specification (or the
reason for none), and the bench run, model or flow run that covers it. Bench runs
are named by their ``+test`` option and described in "Testbench", section "Runs".
The models are described in "Protocol models".

The plan's review
=================

.. list-table::
   :header-rows: 1
   :widths: 4 38 9 31 18

   * - No.
     - Failing case
     - Severity
     - Fix
     - Covered by
   * - 1
     - Sequences counted to 8,192, which is no multiple of the 27-codeword set or
       the 51 slots. The set that starts at 8,181 is cut at 8,191, sequence 0
       decodes as group 0 position 0 instead of group 2 position 3, and slot 0 is
       reused after 32 codewords. The link NAKs without end after about 105 us.
     - serious
     - Sequences count modulo 7,344, a multiple of 18, 27, 36 and 51.
     - ``+test=wrap``, message model at modulus 30
   * - 2
     - Acknowledge per group and replay from a group start. With losses at set
       indices 1 and 4 (both group 1), group 0 is acknowledged, its slots refill,
       and the replay from index 1 needs prefix(3) XOR prefix(0), which is gone.
       With losses at 10 and 16 after 0 to 9 were delivered, the replay delivers
       1 to 9 twice.
     - serious
     - One cumulative resolve point R. The sender frees a set once R passes its
       last parity and replays from R, and the receiver drops replayed codewords
       below R.
     - message model, ``+test=nak``, ``+test=far_nak``
   * - 3
     - The group buffer runs out during the repairs of a burst of D. At D = 4 a
       burst at set indices 0 to 3 holds 33 slots before the first parity, four
       repairs with single-bank reads take over 340 cycles, and index 54 needs
       index 3's slot before it is rebuilt. D = 3 also runs out at 0.65 accesses a
       cycle.
     - serious
     - Two accumulators read both banks, the reader stops during a hold, receive
       slots are freed codeword by codeword, and D = 4 is not built. The measured
       occupancy is in the specification, section "Slot occupancy".
     - ``+test=repair`` (burst of D at a set start at the line rate, no NAK),
       ``+test=far_nak`` (a NAK while the rebuilt set drains, with the free
       pointer at R), message model
   * - 4
     - With the MAC and PCS idle during reset, the framer, checker and bank gates
       stay shut and their flops keep old or unknown state. In a four-state
       simulation ``mac_tx_ready`` and ``pcs_tx_valid`` stay unknown.
     - serious
     - Every regional gate is open during the clk_port reset, and the enable
       registers reset to 1.
     - ``+test=port_reset``, four-state reset simulation (``make check-reset-x``, passes since the resolve pointers reset with the port)
   * - 5
     - After block A is reset it starts at sequence 0 while its peer expects
       4,001, A rejects the peer's unacknowledged data, and both directions stall
       with full replay buffers. A reset released inside a codeword also
       misframes the PCS stream.
     - serious
     - A restart handshake in the control codewords, with the base to resume from.
       Start markers on the MAC and PCS ports.
     - message model (restart runs), ``+test=far_reset``
   * - 6
     - A two-flop release synchronizer holds the register block in reset during
       the first address phase after ``ahb_hresetn`` rises, so that write
       completes OKAY and is lost.
     - serious
     - ``ahb_hresetn`` is used directly as a synchronous reset, since AHB releases
       it synchronously.
     - ``+test=ahb_reset``
   * - 7
     - With control codewords allowed anywhere, four erasures at set indices 23 to
       26 (group 2's last data codeword and all parity) can't be placed before the
       next set's first good codeword, at least 13 cycles later, or never if the
       MAC stops. The six-cycle NAK bound fails.
     - serious
     - No control codeword from set index 7D to the last parity, so those erasures
       are placed by counting. An ambiguous group is NAKed.
     - ``+test=nak`` and ``+test=far_nak`` with the port bound asserted, pipeline
       model
   * - 8
     - The framer gate drives the MAC input register at the west edge and the PCS
       output register 200 um east, which gives 85 to 145 ps of skew against 80 ps
       or leaves beyond 350 ps.
     - serious
     - The PCS transmit output register is on replay bank 1's gate, the MAC
       receive output register on group bank 0's gate, and regions are compact.
     - clock report on the routed database with extracted wires (``make
       check-clock``): insertion window, skew, gate spread and gated share met in
       the second pass
   * - 9
     - A one-bit NAK flag flips for a NAK whose control codeword is lost, then back
       for a second NAK, which the sender then ignores.
     - moderate
     - A 4-bit NAK count.
     - message model, ``+test=nak`` and ``+test=far_nak`` (lost NAK control
       codeword)
   * - 10
     - Fillers inserted at the output never write their slot, so the parity is
       built on stale prefixes.
     - moderate
     - Fillers enter at the framer input and take the data path.
     - ``+test=repair`` (padded set), ``+test=enables``, ``+test=known_answers``
       (tx_filler_d3)
   * - 11
     - An erased codeword at the boundary between data and fillers can't be
       CRC-checked after repair, because its kind is unknown.
     - moderate
     - The rebuilt codeword is checked against the data and the filler CRC,
       delivered on a data match and dropped on a filler match.
     - ``+test=repair`` (lost filler and last data codeword),
       ``+test=known_answers`` (rx_filler_d3)
   * - 12
     - New data (533 wires) and the read data of two banks (1,024) need 119% of
       the 1,312 M6 tracks over a north macro.
     - moderate
     - The banks' read data merge in bank 1's channel, and part of the new-data
       bus runs in the strip below the row.
     - congestion map of the placed design (``make check-congestion``): no edge
       over capacity over the macro rows in the second pass (109 in the first,
       with M5 to M7 derated)
   * - 13
     - The 2,128 macro inputs need about five hold buffers each, about 10,000 cells
       that no budget held.
     - moderate
     - Budgeted in cells, area and pin channels. Early macro clock pins can cut
       the count.
     - cell report (``make check-cells``): hold buffers in the fan-in of macro
       inputs counted in each pass's run record
   * - 14
     - The plan gave the gate-enable path 700 ps, but after derates about 500 ps
       remain.
     - minor
     - Figure corrected.
     - sign-off slack, whose clock gating checks time every gate enable on the
       routed layout

The review also checked and found sound the bank alternation of the prefix loop and
of full-rate replay, the receive skid register at full rate, the one-cycle parity
loop, the core and macro rows at 53%, the pin pitch per edge, the port budgets and
the gated share.

A second review of the plan
===========================

A second review of the plan raised six cases, and all six held for the plan. The
design now fixes each of them.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - At D = 3 with sequence 3 erased and 4 to 13 held, codeword 14 arrives
       unflagged with a tag bit flipped so that it reads 10. Its beats are written
       as they arrive, slot 10 is overwritten and stays marked good, and group 1
       has no erasure to make anything check it again.
     - serious
     - Fixed. The claim check at beat 0 decides whether a codeword may be written.
     - ``+test=tags``, ``+test=known_answers`` (rx_damaged_tag_d3)
   * - 2
     - A control codeword for every change of R. 22 of 27 boundaries admit one, so
       data is 24 of 49 codewords and the payload falls from about 357 to about
       197 Gb/s. Counting PCS beats does not show it.
     - serious
     - Fixed. R asks for a control codeword only once per set, when it passes the
       set's last parity.
     - ``+test=workload`` with a count of control codewords per set (at most two),
       and a spacing check in five runs
   * - 3
     - A lost final acknowledge is never repeated, so a one-way stream can stop
       for good.
     - serious
     - Fixed. A replayed codeword dropped below R requests a control codeword, at
       most once per 256 cycles.
     - ``+test=far_nak`` (lost final acknowledges), message model
   * - 4
     - Gaps inside a received codeword let beats out before the CRC verdict and
       break the receive latency bound.
     - moderate
     - Fixed in the specification and asserted by the testbench. ``pcs_rx_valid``
       stays high for all ten beats, and gaps come only between codewords.
     - the bench's contiguity assertion on ``pcs_rx``, in every run
   * - 5
     - After one end is reset, the other end's unacknowledged data is lost or
       replayed depending on how the plan is read.
     - serious
     - Fixed. The base is the start of the oldest held set, the block that was not
       reset replays from there, and the re-delivery is bounded.
     - ``+test=far_reset``, message model (restart runs)
   * - 6
     - The size rule may choose D = 4, at which a burst of four is not rebuilt.
     - moderate
     - Fixed. Only D = 2 and 3 elaborate, and the planned size is corrected
       instead.
     - ``make depth-check`` in CI: depths 2 and 3 elaborate, 4 is refused

Changes after RTL freeze
========================

These changes came after the freeze, each from a failing test or a report, and
each was worked through the same way before it was made.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 1
     - The floorplan sized the outline from the netlist in hand, so every RTL
       change moved the die (280.692 by 216.000 um on 8f5ee12 against the freeze's
       280.530 by 215.730).
     - moderate
     - Fixed. The outline is the freeze figure, derived once in the specification
       (section "Size and outline"), and the starting utilization inside it is
       reported.
     - ``make check-floorplan`` with its grown-outline case, the sign-off goal on
       die area
   * - 2
     - After a NAK whose replay point lies before held codewords, the acknowledge
       (R) runs ahead of g. A sender that moves its replay on to it skips codewords
       that the receiver still expects, and a second NAK follows one loss.
     - moderate
     - Fixed. The acknowledge is the earlier of R and g + 1, and the free pointer
       stays behind it.
     - the NAK-per-loss check in every bench run (``+test=nak``, ``far_end`` and
       ``far_nak`` failed before the fix), the link bench run ``second_nak``, both
       protocol models
   * - 3
     - Scan chains were cut in stripes across the seven regional trees, and 3,556
       hold buffers sat on scan hops between trees.
     - moderate
     - Fixed. Each chain is stitched inside one gate's flops, with a lockup latch
       where it passes to the next tree.
     - ``make check-scan`` on the final netlist, the cell check's hold-buffer table
   * - 4
     - The tree stage and the ECO read the shift constraints before the shift
       scenes existed, so the scan inputs started at time 0, took 18 to 27 hold
       buffers each, and set the worst setup path at SS (+21.0 ps on 8f5ee12).
     - moderate
     - Fixed. The shift constraints are read again once the scenes exist.
     - the sign-off slack check, the cell check's port row
   * - 5
     - The scan inputs were unconnected when the ports were buffered, and
       ``scan_in[15]`` met its first flop with no buffer once no hold buffer
       happened to sit there.
     - minor
     - Fixed. Stitching gives each scan input a port buffer of its own.
     - the sign-off electrical check (port buffers)
   * - 6
     - With the acknowledge fix, replay bank 0 hold registers at the north edge
       were clocked 349.6 ps after the root at SS, at the edge of the 350 ps
       window, at the end of long leaf wires from sink clusters of up to 100 um.
     - moderate
     - Fixed. The tree builder's clusters are at most 50 um across, and the latest
       sink came to 342.6 ps.
     - ``make check-clock`` on sign-off's parasitics at SS and FF
   * - 7
     - The acknowledge fix brought clk_port to 12,068 flops, which 15 chains of 800
       can't hold beside the hclk chain, so the chains held 805 flops.
     - moderate
     - Fixed. The two domains share the 16 chains (785 or 786 flops), and the one
       chain that passes from clk_port to hclk does so through a lockup latch. The
       plan's rule of one domain a chain gives way, because both domains shift on
       scan_clk.
     - ``make check-floorplan`` with its unlatched domain hop case, ``make
       check-scan`` on the final netlist
   * - 8
     - After the scan change, the congestion check found an overflow of 1 over the
       macro rows on the placed database. The placer had filled the foot of the
       channels between the south macros with bank logic, whose nets ran along the
       die edge under the macro row.
     - moderate
     - Fixed. Soft placement blockages cover the first 20 um of every channel
       between macros, at the die edge of each row, and no GCell over the macro
       rows overflows.
     - ``make check-congestion`` on the placed database
   * - 9
     - A NAK set the claim pointer back to X - 1 even while an accepted copy of X
       waited for its verdict. A second copy of X right behind it was accepted and
       written into slot X after the first copy's verdict, and a later rebuild that
       read slot X failed and raised a second NAK (protocol models, finding 18).
     - minor
     - Fixed. A NAK keeps a claim whose verdict is still to come, as the
       specification requires (section "NAK and waiting for the replay").
     - the finding 18 case at the end of ``+test=far_end`` (also ``make
       peer-faults``), which failed before the fix
   * - 10
     - R advanced on the good bit of its slot without comparing R with F. A peer
       that breaks the admission rule could bring R to F + 51, on the slot that F
       still held, and the block delivered stale content in place of later
       sequences (protocol models, finding 17).
     - minor
     - Fixed. R waits on the slot that F holds until F has freed it
       (specification, section "Resolve point and delivery").
     - the finding 17 case at the end of ``+test=far_end`` (also ``make
       peer-faults``), which failed before the fix
   * - 11
     - A NAK cleared the repair engine's request and active flags but not each
       bank's returned, written and fed state. A bank whose beat was written and
       fed when the NAK came went on to the next beat of the abandoned rebuild,
       writing into the old slot after it was reused, and a full accumulator fed
       the next rebuild's CRC. With a peer that keeps the rules and ordinary line
       faults (erasures and codewords taken off the line) the block delivered a
       corrupted codeword or left the engine busy for good. The testbench's stress
       run found it in 55 of 400 runs.
     - serious
     - Fixed. A NAK clears every bank's state with the rest of the engine
       (specification, section "Repair engine").
     - the abandoned-rebuild case of ``+test=far_end`` and ``make stress``,
       both of which failed before the fix

Functional ECO, release 1.2
===========================

The change of the wait at F + 51 (specification, section "Resolve point and
delivery") was reviewed like the plan, by a reviewer who had no part in it and
had only the requirements, the specification and the patch. The reviewer worked
through a compliant peer at depths 2 and 3, a NAK in each wait state, a reset of
each domain and a restart in a lapped wait, and the rule-breaking peer of the
failing case, and found the rule sound in each. The first two rows are the
reviewer's findings, and the last is the fault that the ECO fixes.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 12
     - ``mac_rx_start`` had its new reset, but ``deliver0_first`` and
       ``deliver0_ready_first`` behind it have none. A ``port_rst_n`` pulse shorter
       than a cycle, one cycle after a read of beat 0 started, gave two reset edges,
       and in the second cycle after the reset ``mac_rx_start`` was high with
       ``mac_rx_valid`` low and a stale tag.
     - minor
     - Fixed. ``mac_rx_start`` also needs ``deliver0_ready``, which the reset
       clears. A port reset must still last at least 16 clk_port cycles
       (interface, section "Clocks, resets and scan").
     - the short-reset case of ``+test=port_reset``
   * - 13
     - ``wait_lapped`` runs on the free-running clock, and the specification said
       that only the gate enables, the synchronizers and the reset logic do.
     - minor
     - Fixed in the specification (section "Clock gating and scan"). The flop stays
       ungated, so that it is clear when the next wait begins.
     - ``make check-clock`` (gated share)
   * - 14
     - With a peer that breaks the admission rule, a NAK raised while R waited on
       the slot that F held named X = R = F + 51. F stood still during the wait, so
       the replayed X never fitted the window and the receiver waited until a
       restart (release 1.1, third ``peer_faults`` case).
     - moderate
     - Fixed by the ECO. A wait that finds R on F's slot lets F move on to its limit.
     - the third ``peer_faults`` case and the port reset in a lapped wait, both at
       the end of ``+test=far_end``, and ``make stress``

Release 1.4
===========

Release 1.3 was run at its ports at D = 3 and D = 2, against a far end that keeps
the rules and as two blocks joined PCS to PCS, and ten faults of its RTL came out.
All ten are mended in ``rtl/`` and laid out by a new run of the flow
(``runs/release_1_4.rst``). Each case fails on release 1.3's RTL (``make
before-mends-1.3``) and passes now.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 15
     - A rebuild whose result came in the cycle that a peer restart or a NAK took
       effect still set its slot good, raised a NAK naming the old R or counted.
       The restarted stream got the old payload, or the link stopped.
     - serious
     - Fixed. The repair engine drops a result reported next to the abandon or in
       the restart's own cycle.
     - ``restart_rebuild``, at the end of ``+test=far_reset``
   * - 16
     - A failed rebuild's NAK was ended at once by a good arrival in flight whose
       sequence equalled the old X, and X was never delivered.
     - serious
     - Fixed. The claim and the verdict compare with X a cycle ahead of their use
       and take the X of a NAK in that cycle.
     - ``nak_in_flight``, at the end of ``+test=far_reset``
   * - 17
     - A REPLAY_TIMEOUT shorter than a replay up to its parity restarted the replay
       for good after two losses in one set.
     - serious
     - Fixed. The timer asks for no new replay until the last has started and sent
       a parity. Every value can be used.
     - ``short_timer`` in the link testbench
   * - 18
     - The first control codeword after a restart handshake carried the
       acknowledge of before the restart.
     - serious
     - Fixed. Control codewords carry the restart sequence until the ack field has
       settled.
     - ``handshake_ack`` in the link testbench
   * - 19
     - A requested, armed or running replay went on after the peer announced a
       restart.
     - moderate
     - Fixed. The framer drops every replay while the link is down.
     - ``restart_replay`` in the link testbench
   * - 20
     - With both enables 0, the retry controller's clock gate missed the peer's
       control codewords and the rule 1 and rule 4 requests.
     - moderate
     - Fixed. The checker wakes the gate a cycle ahead of its outputs, and the gate
       stays open while a rule 4 condition holds.
     - ``enables_off``, at the end of ``+test=far_reset``
   * - 21
     - A MAC codeword went ahead of a control codeword held back by a replay skip.
     - minor
     - Fixed. Such a control codeword holds the lower choices too.
     - ``control_first``, at the end of ``+test=far_nak``
   * - 22
     - The receiver took and delivered the peer's stream while peer-restarting.
     - moderate
     - Fixed. An arrival that ends while the peer is restarting is dropped at its
       last beat.
     - ``peer_restarting``, at the end of ``+test=far_reset``
   * - 23
     - The enable synchronizer took the port reset, so a codeword in the first
       cycle after it was dropped and NAKed.
     - minor
     - Fixed. The synchronizer keeps its state through the port reset.
     - ``reset_enable``, at the end of ``+test=port_reset``
   * - 24
     - A second AHB-Lite write could change a setting word while clk_port captured
       it.
     - moderate
     - Fixed. The settings cross from a staged copy that is held until clk_port
       has acknowledged it.
     - ``make bench-regs``


Release 1.5
===========

Release 1.4 was run at its ports at D = 3 and D = 2, alone against a far end that
keeps the rules, and three faults of its RTL came out. The first and the third
stopped the link. All three are mended in ``rtl/`` and laid out by a new run of
the flow (``runs/release_1_5.rst``). Each case fails on release 1.4's RTL (``make
before-mends-1.4``) and passes now.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 25
     - A timer replay that an acknowledge made void before it started held the
       replay timer for good, so a lost replayed X or a lost last parity was never
       recovered.
     - serious
     - Fixed. The timer's pending request is freed when the acknowledge moves, and
       the timer asks again REPLAY_TIMEOUT cycles after the move.
     - ``timer_ack``, at the end of ``+test=far_nak``, and the replay timer check
       in every run
   * - 26
     - After a control codeword, a second requested one waited behind an offered
       MAC codeword.
     - minor
     - Fixed. A second control codeword waits only while a replayed codeword, a
       parity or a filler waits, and a MAC codeword never holds it back.
     - ``control_second`` and ``control_hold``, at the end of ``+test=far_nak``,
       and the control-owed check in every run
   * - 27
     - A block reset twice within one restart handshake took the peer's answer to
       its first announcement, and the peer then dropped the new stream.
     - serious
     - Fixed where every announcement arrives. The rule of this release (an
       announcement started since the reset) still took a stale answer once the
       second announcement was lost, which case 28 mends.
     - ``double_reset`` in the link testbench

Release 1.6
===========

Release 1.5 was run at its ports at D = 3 and D = 2 against a far end that keeps
the rules. The restart mend of case 27 held only where every announcement arrives,
and the flow's layout was not signed off. Both are mended in one new run of the
flow (``runs/release_1_6.rst``). Case 28's block-side runs fail on release 1.5's
RTL (``make before-mends-1.5``) and pass now.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 28
     - A block reset twice within one handshake whose second announcement was lost
       took the peer's repeated answer to the first, and the peer dropped the new
       stream as below R. The same held with the roles swapped. An answer that
       returned the block's own base instead still let a stale answer through when
       both resets announced the same base.
     - serious
     - Fixed. Control codewords carry the sender's restart epoch, which flips at
       every port reset and is kept through it, and the epoch of the last
       announcement taken from the peer. A restarting block takes restart_ack = 1
       only when the answer returns its own epoch. The message model passes with
       the rule at both ends.
     - ``announce_lost`` and ``same_base_stale`` in the link testbench,
       ``reset_twice``, ``far_reset_twice`` and ``same_base`` at the end of
       ``+test=far_reset``, and the epoch checks in every run
   * - 29
     - The flow's placed database overflowed the congestion check over the south
       macro row, so the flow's level of sign-off failed.
     - serious
     - Fixed. A partial placement blockage holds the band between the macro rows
       to 45%, and the placement density is 0.58. The regional clock gates stand
       in the middle of their sinks, which keeps the wider placement inside the
       clock window.
     - ``make check-congestion`` and the sign-off fault ``routing_layers_m4``


Release 1.7
===========

Release 1.6 was run at its ports at D = 3 and D = 2, against a far end that keeps
the rules and as two blocks linked to each other. Two ways remained in which the
epoch came back, within one handshake, to the value of the peer's answers to an
earlier announcement. Both are mended in one new run of the flow
(``runs/release_1_7.rst``), and the cases below fail on release 1.6's RTL (``make
before-mends``) and pass now.

.. list-table::
   :header-rows: 1
   :widths: 4 34 9 33 20

   * - Case
     - Failing case
     - Severity
     - Outcome
     - Covered by
   * - 30
     - Both resets applied together twice within one handshake cleared the epoch
       to 0 each time. With the second announcement lost, the block took the
       peer's repeated answer to the first, and the peer dropped the new stream.
     - serious
     - Fixed. A reset of both domains leaves the epoch unconfirmed and starts a
       quiet time of 4,095 cycles, in which no answer counts. An answer that
       returns an unconfirmed epoch flips it and confirms it instead of ending
       the restart.
     - ``both_resets`` at the end of ``+test=far_reset`` and in the link
       testbench, the epoch checks of every run, and ``messages_cleared`` in
       ``make model``
   * - 31
     - A third port reset within one handshake flipped the one-bit epoch back to
       the value of the first announcement, which the peer still answered. With
       the later announcements lost, or held behind ``pcs_tx_ready``, the block
       took that answer.
     - serious
     - Fixed. The epoch flips at a port reset only after a completed handshake.
       A port reset while restarting keeps it and marks it unconfirmed. The
       message model passes three resets of either port, any of them a reset of
       both domains, with a line loss.
     - ``reset_thrice`` at the end of ``+test=far_reset`` and in the link
       testbench, the epoch checks of every run, and ``messages_thrice_line``
       and ``messages_thrice_loss`` in ``make model``
