Protocol models
===============

The retry protocol of Balonne-LLR is model-checked with two small Murphi models,
written before the RTL of the retry controller and the repair engine. The message
model follows codewords and control codewords between two ports over a lossy line.
The pipeline model follows the receive side of one port cycle by cycle. Both check
ownership of buffer slots, the data delivered, delivery order and freedom from
deadlock. ``make model`` runs them outside CI: it installs rumur from the
distribution if it is missing, generates C from each model, compiles it with
``-O2 -mcx16`` and fails when a model reports an error or does not finish within
five minutes. The sources are in ``model/murphi``.

Size
----

The models run at the smallest size at which requests still collide.

=========================== ============ ============================
quantity                    design       models
=========================== ============ ============================
interleave depth D          3            2
data positions per group    8            2
set length                  27           6 (4 data, 2 parities)
slots in each buffer        51           10
sequence modulus            7344         30
beats per codeword          10           2 (pipeline model)
NAK count                   4 bits       1 bit (message model)
=========================== ============ ============================

Ten slots is the smallest count that holds a whole set plus the data positions of
the next one (6 + 4). The design meets the same relation exactly, because
51 = 27 + 24 at D = 3 (and 51 > 18 + 16 at D = 2). With fewer slots a sender that
still holds its previous set stops inside the parity span of the open set, where
it can neither finish the set nor start a replay (see finding 2). At D = 4 the
relation fails (36 + 32 > 51), which is one more reason that depth is not
supported. The modulus 30 is the least common multiple of 6 and 10, and it is
more than twice the widest window of 12 sequences (10 held slots and 2 parities),
so "after" stays unambiguous. Every run crosses the wrap several times.

With two data positions per group, the parity span runs from set index 2 (the
first of the last D data codewords) to the last parity at index 5, and no control
codeword is sent after a numbered codeword with set index 2, 3 or 4.

Message model
-------------

Port A sends data codewords, parities and control codewords to port B. Port B has
no data of its own and sends control codewords only, which still exercises the
one-way case of the dropped-below-R request. Each direction is a FIFO line of one
codeword, and the line may erase any codeword. An erased codeword still arrives
as a non-good arrival, so it counts towards the checker's erasure count.

Port A holds its data codewords in the replay buffer, builds parities from it,
frees a set when B's acknowledge passes the set's last parity, replays from the
acknowledge point on a new NAK count or on its replay timer, and follows the
control placement rule. Port B places erasures by counting, judges each group at
its parity, rebuilds a group with one erased data codeword from the other
members (a rebuild succeeds only if every survivor slot holds the right
codeword), raises NAKs, waits for X after a NAK and resolves R in order. Either
port may take a clk_port reset with the restart handshake. Timers are
nondeterministic: the 256-cycle repeat and the dropped-below-R request let a port
send a control codeword whenever their condition holds, and the replay timer may
fire whenever data is unacknowledged and both lines are empty. That last
restriction holds because REPLAY_TIMEOUT is several round trips long.

The payload of a codeword is its sequence number plus a tag that counts A's
resets, so a codeword from before a reset can't pass as a new one. A parity
carries the kinds of its group's members, so a rebuilt codeword gets its kind
(data or filler) from the parity, as the two-tag CRC check gives it in the
design.

Every run checks these properties:

- ownership: A never writes a slot it still holds and never reads (for a replay
  or a parity) a slot that does not hold the expected codeword, B never writes a
  good slot, and a rebuild never writes a good slot;
- data: the slot that R passes holds that sequence, of the epoch and kind that A
  sent;
- order: R passes sequences one by one, a new epoch of A starts at its first
  sequence, and after B's own restart the duplicates stay within what A held
  (at most the held slots plus D parities);
- an acknowledge of a sequence that A never sent is an unexpected message;
- windows: A runs at most SLOTS + D ahead of its base, and R never passes what A
  has sent;
- deadlock: rumur's stuck check, and the liveness property that from every
  reachable state a state can be reached where both ports are up and everything
  A sent is acknowledged. Because the line erases only a bounded number of
  codewords in a run, this is the usual fair-line argument made finite.

The model runs in four sizes from the one source. ``model.mk`` changes the
constants for each.

================ ========================================================
run              constants
================ ========================================================
messages_loss    two erasures, no fillers, no reset
messages_restart one erasure, one reset of A
messages_peer    one erasure, one reset of B
messages_filler  one erasure, the MAC may stop inside a set (fillers)
================ ========================================================

The message model leaves out the timing inside the ports (R moves as soon as a
slot is good), receive and transmit disable, reset of both ports at once, a
second reset, more than two erasures in a run, a reset combined with fillers,
and B's own data.

Pipeline model
--------------

The pipeline model is the receive side of one port with two beats to a codeword.
The far end sends codewords in sequence order, with control codewords where the
placement rule allows them, and replays from X after a NAK or from R on its
timer, but only at a boundary outside the parity span. Each clock moves every
stage at once:

- the input register, the claim check on beat 0 (consistent tag, after the last
  pending claim or g, within g + e + 1 counting pending verdicts, inside
  [L, L + SLOTS - 1], slot not good, slot not waiting for a rebuild, only X while
  waiting);
- the write register and the one skid register in front of the two banks (beat b
  in bank b mod 2);
- the verdict two cycles after the last beat, with the good bits, the erasure
  count, judging at the parity and the NAK;
- the reader, which starts on a good data slot at R and reads one beat a cycle;
- the repair engine, which reads survivors and writes the rebuilt beats only in
  bank cycles that the reader, the skid and the write register leave free.

It checks that no write hits a good slot, that two writes never meet on a bank and
the skid never overflows, that the reader reads only beats of sequence R and
delivers in order, that beat 0 is written before its verdict, that the repair
queue never holds more than D groups, that every NAK is raised within six cycles
of the last beat that decided it, and the liveness property that everything sent
can still be delivered. It leaves out the far end's own state (the message model
has it), fillers, restarts, receive disable, the CRC (a verdict is drawn with the
codeword) and the ten-beat timing. With two beats, beat 1 is written one cycle
before the verdict, while the design has nine beats of margin, so the model is
the harder case for read-before-write.

Results
-------

Figures from two passes of ``make model`` on four cores of a 15-thread host
(``taskset -c 8-11``), while other work loaded the rest of the host. The verifier
still starts 15 threads. The state counts were the same in both passes, and the
times differ with the load.

================ ============ ============= ==============
run              states       rules fired   time (s)
================ ============ ============= ==============
messages_loss    6,160,310    15,638,950    104 and 116
messages_restart 4,046,080    10,775,524    74 and 94
messages_peer    5,509,280    14,601,460    91 and 116
messages_filler  5,316,170    13,060,410    80 and 79
pipeline         6,511,030    15,168,895    147 and 138
================ ============ ============= ==============

Most of the time goes to proving the liveness property. To show that it can fail,
the loss run was repeated without the dropped-below-R request. It stops with the
liveness property violated after A's final acknowledge is erased, because A then
replays for ever and B drops every replayed codeword without answering. Other
checks were shown to fail on deliberately broken copies, each stopping within a
few seconds:

============================================ ==========================================
change                                       check that fails
============================================ ==========================================
NAK bound set to 2 cycles (pipeline)         NAK later than the bound
rebuilt codeword always taken as data        filler and data confused
control codewords allowed inside the span    receiver resolves only what was sent
B acknowledges R + 1                         acknowledge of a sequence never sent
sender admits 12 ahead of its base           sender overwrites a held slot
B keeps its slots on a peer's restart        delivery out of sequence
skid register never drains (pipeline)        skid register full
reader skips a sequence (pipeline)           delivery out of sequence
refused claim behind R dropped (pipeline)    write to a good slot
============================================ ==========================================

Most of the other checks failed on the model versions before the fixes listed
below. These assertions never failed in any run, so nothing shows yet that they
can: parity built from a slot not held, two writes to one bank, parity passed out
of order, codeword of an older epoch, new epoch not at its first sequence,
codewords lost across a restart, and the range of the erasure count.

A parity beyond g + e + 1 is reached in every run, for example when a replay
moves to a new acknowledge point after a NAK and the first codeword it sends is a
parity. Neither model damages a sequence field, though, so the runs show only
that counting such a parity as not good is safe. A copy that drops that parity
without counting it passes every run, and so does a message model that takes it
as good.

Findings
--------

Each finding was a counterexample of one of the models, unless it says otherwise.
The decision taken is now part of the model and has to go into the
specification. The testbench case follows each one.

1. **Repeated restart control.** "At most one control codeword between two
   numbered codewords" kept a restarting port at one restart_req. When that one
   was erased, the handshake never completed. The limit now applies only while a
   numbered codeword (replay, parity or a filler closing a set) is waiting to go,
   otherwise control codewords repeat at the repeat interval. Test: reset A with
   both MAC ports idle and erase A's first control codeword. The handshake must
   complete within 256 cycles plus the round trip.

2. **Replay inside the parity span.** A replay timer expiring after set index 7D
   started the replay at once, with a control codeword in front of it. B counted
   the erased control codeword as the group's parity, closed the group and moved
   R past a parity that A had not yet sent, and then acknowledged it. A replay
   (timer or NAK) requested while the last numbered codeword sent has set index
   7D to 9D - 2 now starts after the set's last parity. The framer closes the set
   first, with fillers for the remaining data positions. Test: stop the MAC after
   set index 7D with REPLAY_TIMEOUT set low, then erase one codeword. Between
   index 7D and the last parity, pcs_tx must show only numbered codewords, the set
   must be completed with fillers and D parities, and the replay must start after
   them.

3. **Parity judged through an aliased slot.** With R held in a set by pending
   repairs, the erasure of the next set's parity at L + SLOTS was counted in place.
   Its slot still held a codeword of the current window, so the group looked
   complete and a third rebuild was queued. A parity outside [L, L + 50] is now
   never judged. It is an overflow and raises a NAK. With this rule no more than D
   rebuilds are ever pending. Test: erase one data codeword in each group of a set
   and the first parity of the next set before the repairs finish. The result must
   be a NAK with X in the first set, no fourth pending rebuild, and correct data
   after the replay.

4. **Acknowledge passing the replay point.** During a replay, an acknowledge
   beyond the replay point freed a set and the replay went on to read the freed
   slots. When an acknowledge beyond the replay point is taken, the replay now
   continues from the acknowledge point (and ends if that is the next sequence).
   Test: during a replay of two sets, deliver a control codeword whose ack passes
   the first set's last parity while the replay is still in that set. No codeword
   below the ack may follow on pcs_tx, and the replayed codewords must check.

5. **Rebuild against a replayed copy.** A replayed copy of a member that waited
   for its rebuild was written, and the rebuild then wrote over the good slot. In
   the pipeline model the same member's claim had been accepted before its group
   was judged, and the rebuild completed after R and L had moved on, marking the
   slot of the next owner good with stale data. A claim for a slot that waits for
   a rebuild is now refused (counted as an erasure), and a good verdict of a member
   cancels its queued or running rebuild. Test: erase data codeword k and let a
   replay resend k while its repair runs. k must be delivered once, and
   codeword k + 51 must later be delivered with its own data.

6. **Second copy of X.** While waiting, the claim check accepted X again behind a
   pending claim of X, and the second copy's beats went into a slot that the first
   copy's verdict had just made good. Had the second copy been corrupt, bad data
   would have been delivered. While waiting, X is now accepted only if it is after
   the pending claim a, as outside waiting. The claim pointer a is cleared when its
   own verdict arrives, whether good or not, so a lost copy can be claimed again
   (a writer's decision, not a separate counterexample). Test: after a NAK, send X
   twice back to back, the second copy with a CRC error. X must be delivered once
   with the first copy's data.

7. **Verdict after R passed.** An erased parity was counted in place, its group
   closed, and R and L moved on while a replayed copy of the same parity waited
   for its verdict. That verdict then marked its slot good, which by then belonged
   to sequence P + 51. The verdict of an accepted claim for a sequence before R is
   now a duplicate, even when the sequence is after g. Test: flag a group's parity
   as uncorrectable and replay it right behind itself by a timer replay. P + 51
   must later be delivered with its own data.

8. **X already passed.** A NAK was raised while the reader was delivering X (in the
   pipeline model R moves at the end of a delivery), and the replayed X then
   failed the claim check because its slot was good, so the wait never ended. In
   the design R moves when delivery starts, but X can still be good and not yet
   read. A good copy of X now ends the wait even when it is not written (g = X).
   Test: raise a NAK (two erasures in one group) while codeword X = R is good and
   waits behind a delivery. The replayed X must end the wait and be delivered once.

9. **Peer restart leaves the acknowledge point ahead.** After B's reset, A
   replayed from its base but kept its older, higher acknowledge point. When a
   replayed codeword was erased, A's timer replays started above it and B waited
   for ever. At the end of a peer restart the sender's acknowledge point is now set
   to its base. Test: reset B, and erase the first data codeword of A's replay
   from base. A's next replay must start at base and the stream must recover.

10. **Span rule during a peer restart.** B reset while A was inside a parity span.
    A stopped numbered codewords for the restart but the placement rule kept it
    from sending restart_ack, so neither side moved. The placement rule now holds
    only while the link is up. Test: reset B when A's last codeword has set index
    7D. The handshake must complete. The model starts A's replay from its base at
    once, and the testbench case showed that the design closed the open set first,
    which B took as a sequence error. The design now starts the replay at once, as
    the model does.

11. **Lost restart_req = 0.** After its restart, B's control codeword with
    restart_req = 0 was erased. A kept sending restart_ack = 1, but B, with nothing
    of its own to send, never answered. A control codeword with restart_ack = 1
    received while the receiver is not RESTARTING now requests a control codeword.
    Test: reset B and erase B's first control codeword with restart_req = 0. A must
    clear peer-restarting within 256 cycles plus the round trip and replay from base.

12. **Duplicates across a peer restart.** The restart rule allowed the restarted
    peer to deliver again the codewords of one set. The model shows that it
    delivers again everything from the set start of the sender's acknowledge
    point, up to SLOTS + D sequences, when acknowledges were lost. The specification
    now gives that bound. Test: reset B after it has delivered two sets while its
    control codewords to A are erased. B must deliver again from A's base, and
    nothing earlier.

13. **Refused copy behind R.** This one appeared in the pipeline model once a
    parity beyond g + e + 1 counted as not good. After a NAK, R passed a held
    codeword before the verdict of its replayed copy, whose claim had been
    refused. The model dropped that verdict without counting it, so g + e fell
    behind the stream, and the set's two parities, which then arrived beyond
    g + e + 1, were counted one place early. That count closed group 0 while a
    replayed copy of its parity, accepted a cycle before, was still being written
    into the parity slot. A refused claim now counts as not good even when R has
    passed its sequence, as the verdict rules of the specification already say.
    Only an accepted claim is a duplicate there. Test: none of its own, because
    the checker already counts such an arrival. The pipeline run covers it.

Decisions taken while writing the models
----------------------------------------

These rules were needed to write the models, and no counterexample was involved:

- A port ignores the ack field while it is RESTARTING, and the ack field of any
  control codeword with restart_req = 1, because the peer's R is not yet set from
  its base.
- A data or filler codeword beyond g + e + 1 is a sequence error and raises a NAK.
  It is not counted as an erasure, so the claim check and the verdict agree. A
  parity there counts as not good instead, because its sequence field is not
  covered by a CRC and can't prove a gap. A parity outside [L, L + 50] is still
  an overflow.
- In the pipeline model a claim is accepted against g + e + 1 counting pending
  verdicts. When one of those verdicts turns out to be a duplicate, the accepted
  claim can be beyond g + e + 1 at its own verdict. That is a sequence error for
  every kind, parity included, as in the RTL. Counting such a parity as not good
  passes the pipeline run as well.
- The sender may send the parities of the open set beyond its held slots, since
  parities take no slot, and the receiver treats one beyond L + 50 as an overflow.
- SLOTS is at least SET_LEN + 8D, as derived above.
